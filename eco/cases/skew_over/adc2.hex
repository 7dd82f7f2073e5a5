f9d3dffa041adc43
200be4f61a3aff14
0e27fb00fa17d806
26ea2105e410e60e
dfd21ec10bc3c522
2d220de8ff4d0fde
f80ae0040c182333
160d1b1c19111b0e
da0af700f9fb01ef
36f4e42cd64517d2
cb0603002f12f309
5bff033aed260ffb
f5dfe7cf00fcc7f6
ee0b003c0c0af8f1
17e4d5f5efcee5d6
341b5612170520f4
dedffdcfffcef5f4
0a0825df06260914
10f6d8de05e5f51c
e7162334ee1b2248
05f9fdda17f4d80f
17e3f0dee0e9e9bf
ede608bc1ef5d63d
061513cd0c1012fa
df02f0e3d8d4f30b
f3e6091dcc1905f6
de050d212df40bf2
482ee904e9221ebb
d21a0fdffd03e8bd
24ebe9131d192c0b
fae80bb002f1e63a
341b5612170520f4
dedffdcfffcef5f4
0a0825df06260914
10f6d8de05e5f51c
0405cc21f4370f36
011009ddf5f593d8
160a34241934ebe6
e8db0300f3ec1dff
33fb1034ee2602f7
f501f8faf403fe29
45ea0bfedf3a16e4
f1dcffec4301c41f
fdd6091e25f7ece0
f94dfae80ed8f908
211a320b07dc23f7
24fb31251fe8c31e
14221e0c130f1dea
dfe3d7f116dc16e5
1e4c2a0df10915e8
dcee0dc81efcdf02
0405cc21f4370f36
011009ddf5f593d8
160a34241934ebe6
e8db0300f3ec1dff
f60133e2070905d1
ebfc00e7040210fc
0b160414061e1129
c2daedd51bfe08f2
19f8c724e44942e2
fd01ccc30fc5ba0f
09ac2af80640130d
a312020328d6ec18
0737ee0af6e53bf5
d9f602e122dbdbfb
dd250e1e0921ee08
20cf07e2022cf919
28e2100602f11bd3
fdef1d0616c9f5ed
231b2b141f0a02bc
d401f3d8fb0bfbed
f60133e2070905d1
ebfc00e7040210fc
0b160414061e1129
c2daedd51bfe08f2
30e20e26e42724fe
ebfff5fbe3021122
451e2e0705e8faf3
f5d107ec0ae102f0
e5eb022df7072916
97341dbe4cc9d307
1b440106135a24f7
eed6f7e5fa12cf1b
1efffc03c42b20f4
e0ffcbdf03ebd62b
f3050225205ef535
f8e9e2e0e8140503
d90aedd7071705ea
1209fdeb07fc1009
0c0d000ee70729ea
e208e5091524dd19
30e20e26e42724fe
ebfff5fbe3021122
451e2e0705e8faf3
f5d107ec0ae102f0
faf2f920284728f0
14f81ae408f40005
36edd711fa3a21d4
cd0410db39ed0c09
1923fa200324f9f5
35e8e00d12cf05f2
f7fd2017f7e52dc5
ff27fbebd9d7ebe3
2b30531bfc1a1cd5
d001d1113ffebe15
27f3fdfce120f8e4
b9d7f400cee820c5
fefa082608eb37f5
eae5e0e4efdef1da
101500fcc9e415fc
dff50dc6160fd41c
faf2f920284728f0
14f81ae408f40005
36edd711fa3a21d4
cd0410db39ed0c09
1a2a055f12f85bde
0c12f2be03d5f4df
16290d14201011e9
eaf7f84f2df3c428
01f628ed2b200317
24defce0faff0811
070326232ef81904
e21b20e613f2e9f5
1d07f12712070a03
edede8f835ec1605
0307f021eb33fbf1
a8f7c9faf2d70ff6
1df8f8fcb0ea34fd
0ad40f0a28f2f247
23f4f416f53129fa
c415dcdf16ccf90b
1a2a055f12f85bde
0c12f2be03d5f4df
16290d14201011e9
eaf7f84f2df3c428
000a0a19d740ffea
db1aeed9380ed331
f50ded12151bd8d5
f6dc1e21efb9fa07
26eff804ca092ff1
d9f2e1010507f90f
1ade26d70c0832fb
dddcf2cbea04fc2f
f7dae815d8ff28e3
f9f4f6ede1e6fdec
2d22e525ec2e3106
f2dcf8e0eef8e3e9
f71e055cd0e31be9
13d2f9f713d410c1
3f0a1f11f61f1820
d02db6f2c8dde21d
000a0a19d740ffea
db1aeed9380ed331
f50ded12151bd8d5
f6dc1e21efb9fa07
eac50b0d0a2526da
ee01fce715d4ea0a
fa3f1026151bf916
0303ee0600e8e90e
2cf3254abcfc15cb
d7f2df11f0dceb24
04262b0ee411530a
f8e4dcce1403d4e8
1f450c3cef2f13f7
e9510427d6d2e200
11fdf341023bdb1e
e4eecef902ff0feb
2d0ffb03101624c9
d2d82505f80cf8f3
01e8d20edaed2afa
d8f210f725061827
eac50b0d0a2526da
ee01fce715d4ea0a
fa3f1026151bf916
0303ee0600e8e90e
0b04212e191126ec
ce0f3ffdf0d5ad15
f5050f17f8e414f0
db01ede5f3f3e30f
15db17fde00110ce
02ddf2d821e2d324
2c02162c1149f4ff
0ccde205330dfad8
f4f306d7f7ee0143
f6061ac01adbfc07
132fcc3e071812ff
c217d80bf7c7e1ea
fa1021fbf618e1f4
bad2ced1e9cc1d2d
070ffa0eeafcfe03
e909fe0424faa930
0b04212e191126ec
ce0f3ffdf0d5ad15
f5050f17f8e414f0
db01ede5f3f3e30f
2cf5e73bb1efcfec
0aebeafb2cd1e6d8
07fdeafb0f0006ee
d0fafcd614bffe2b
283906393111e01f
eadf1404eed7d60c
0df625d3ff093bf3
1be0db020c10e00a
efff24eeff102ff1
a7d2e5e5ece4f601
13e10b1bf31c0ff5
d8fb01eb2801c60b
212c09000626ea1a
df0317d5efd2c236
c1fa1543f6fe1af7
d43eece217efe912
2cf5e73bb1efcfec
0aebeafb2cd1e6d8
07fdeafb0f0006ee
d0fafcd614bffe2b
1c0eef34f72562ee
94f5f6db04f7d4ea
f746db061917f1e4
0117f1dd0efbc63e
28f71e2b0821e000
ed01ede00de5d809
0e2c220fde0cdc17
0af0dde900cbe402
37fd3010f021ffea
0cfa132407d2dbda
d512fc12df11e8f1
bcd303dcfc3609d1
28c6fc04e7faf7d1
fa14fefd14cee43a
17eb1d020f0317ee
0ae5ffeefbe7b7f6
1c0eef34f72562ee
94f5f6db04f7d4ea
f746db061917f1e4
0117f1dd0efbc63e
31030409d01ce6db
b7f6fcfbffbbf90b
4add06f3f12026de
f21a020615ecd8f5
c2fb172dcf400d00
f2c7090e0f1cef34
28050b1f1e0f0f10
f6dd1fdc1205cf0e
1012e5f005040131
f8c8d6e3cf11f403
2701fb560123f0a6
fbf2e3f00adbdb06
d6f505230ae0160c
e00c071029c6cb02
f7f11c2d04141fe7
cbe9bcdf00f2f3d0
31030409d01ce6db
b7f6fcfbffbbf90b
4add06f3f12026de
f21a020615ecd8f5
0221dcd1fc3138d0
ca0ab4e3ebd2f1dc
050138301be80d35
29e3f9cef9cfd814
31dd03e5eb11051c
d9fe43af30fdeb22
20f5eb1b12f63e09
0aebe6de0ffc26f6
2a3222f5fd111cfd
ecfbd5d0cff8010f
162706fbdfdf01d5
ecfb11e90be1eef5
16240018e10e1bc5
d50edaff20e0e236
0cf61d16df3e0bea
fc1725f607d1eff5
0221dcd1fc3138d0
ca0ab4e3ebd2f1dc
050138301be80d35
29e3f9cef9cfd814
50edec14f0020de6
c810e2da1f27f326
0538192fe9f1f1f2
fa0f2fe31adce01e
e412371a251d0e10
f104102e0ee7f20b
09ec0534311ff624
dd120bb3ffcfdc0e
07fd1fed0a3cf8db
30bee10ee709ad22
120e1ef7fbfb2906
e20800eb5ddc0806
2325ef000a1b5902
e3f7efdcf9d00cde
2e1a180d021ef1e7
ec06fee034f5d9ff
50edec14f0020de6
c810e2da1f27f326
0538192fe9f1f1f2
fa0f2fe31adce01e
11e1dd02ca242c17
e50aceb5f5d2f9f8
3509242e105a09e0
1f1ff6e9ebf8d61c
2b49290a0e041ddc
ce0712051aca08fa
22d30f09f50f2700
fee60c06d5d7f236
0f0f5408f45b07f3
e71336d14c0aeafb
fdfe161ad5fdf017
26f80fed160cf507
25102df70bfa16f0
e6fe06fafc2af106
2c2bde15fcfe0ff7
f2b9f5e0f2fccc03
11e1dd02ca242c17
e50aceb5f5d2f9f8
3509242e105a09e0
1f1ff6e9ebf8d61c
1c24120ffc4bf9f5
e60e27ddf800de1a
41f30304eee728fb
dbe908eafbbd1903
05f72c0bec320e26
09cde5e502e8edfc
d11f1df818ee3f25
c8e2d017f9f4f1ff
11fb0cfd0417ffde
daf9d7d706e5f722
54fa021d271a4305
f1c807df16062b24
f022ef28d9294dfd
ed4525d508fafa04
06c51624f72bf8ef
0ae700fc4b1fd533
1c24120ffc4bf9f5
e60e27ddf800de1a
41f30304eee728fb
dbe908eafbbd1903
290bf9e5112c1509
e2cfd6ca08f0e1ee
ec0b513dd5380805
fdeedbf5d5f6f2ff
191e2601ef1befe7
dc0c200dfd0cde19
f22be641d60638e6
cb302be304f8a8ee
270cda06da0705ef
11e3e2e10eec18f3
3fb814f001f51dcd
cd1cf7cae4e6fb2a
e91cf9fee704ff01
0cf2f7e612de05fb
4b27ed14d90a17f6
1008d3fcd7bbda0f
290bf9e5112c1509
e2cfd6ca08f0e1ee
ec0b513dd5380805
fdeedbf5d5f6f2ff
e8e4ebf7fbef1a02
e900eb05fdb9e5d5
2b10fa051401f001
ed0a1ac10be3af19
28f80250c41e1202
07fa06ab05e7d8fd
1732232bf00dee02
c825dd14080ff9f8
f8120df7fb0c06df
c4ffc7c7f30a2110
222beaf0091ffb39
29e8bbf2f0bece25
19fad3f8e40622ba
df0c1d0401e3f636
271813f4f7193ffd
00dbd6d71eecf213
e8e4ebf7fbef1a02
e900eb05fdb9e5d5
2b10fa051401f001
ed0a1ac10be3af19
0f20261ca23f1ed2
e8ecebfefee5e4e1
11080f02f3d3f5c2
cdd3e3fbdcf3fb12
0af00724e203130e
00020bf11b2effea
03252447f11d0bf2
f204c3e90dd60318
00edee0dde163be5
0716120311b7cefe
2fea14fd2b4835f6
cd04dbd40ac8f506
0ede0413e7f00226
e6e2e2fde907e523
2317a007f31c210a
f3d20fd5b9000b0e
0f20261ca23f1ed2
e8ecebfefee5e4e1
11080f02f3d3f5c2
cdd3e3fbdcf3fb12
06edeffcf15114c8
0018fac319eded29
6af22a2ae20de9f6
e7e5e507f3c8e9f8
dc0beff4f8291dea
01e51ce110e6fc18
070f1818120b5ad8
cbefc206e4d9e119
f102072a180f11e6
c4052dcff916d6d6
1fe00b0b1c101b19
d4fdfdf144f4d5f5
ec281ef6f9f0e3f9
e1fec6e22011e6f6
ce29da0fd828f816
b8e7f1e8f9020607
06edeffcf15114c8
0018fac319eded29
6af22a2ae20de9f6
e7e5e507f3c8e9f8
13ff1d0402060efa
c7dd14cc0d15c70e
5711f3ff2540200f
e00c211a0ce1ccec
ee16ee19da1ae0e0
061ed5e804e2c2fd
f1f70f45e21d2f3f
dc05ed12f1f9f412
16081e49fb19f9ef
f9e1db29f4c1d600
fad41915201303d1
f8072de4000802d6
0d240a33d714feff
06e2e0e948f4f85f
33272d08edeaf9fc
e0fb11f3eddee72f
13ff1d0402060efa
c7dd14cc0d15c70e
5711f3ff2540200f
e00c211a0ce1ccec
43ebe165e9362a05
e9ebf2f112fe02ed
1bea03f5142116da
ff1d1002f201f004
3b21fb0ecafc2203
101718cf2fe8dff8
1e22e01b1904d715
f4c8e8fd07d7ff39
07fce90af5182ee3
060ac3cf1cc9ebfd
062e2036b41210e8
02e9a124fe05e805
30f72cd3101834ea
d30219e0f91109f4
2403271f3c382dfa
16eb0ff2fbf9fa18
43ebe165e9362a05
e9ebf2f112fe02ed
1bea03f5142116da
ff1d1002f201f004
d90fef10fa44fdcb
ef00f1d4e7dfc10f
1509eb05f9ff1810
c6e9c5e34111f809
1f1312311a4d2203
e204e716eaf8d9dc
1bd1f247e050fe09
eae1eee41dd2bf29
34fa070de80c47d5
ebeff6daf4d9d60c
e9fe09d6e2eeeffd
01e90be12105f42e
2816c6e822efeefa
ede8bbda10261604
0df734f1fb061324
e6fe17d2f6d60c07
d90fef10fa44fdcb
ef00f1d4e7dfc10f
1509eb05f9ff1810
c6e9c5e34111f809
ecfe1fd90b080dfc
fbf80ef10eea11e9
2ffb1d0fea1621f5
dd42f1be1805e7ea
0222df3940110906
eae813c43bc8ce1e
2bf43e1db72c04f8
dbcbdae50af8ec11
1ee506fe0e2d07ef
e7dfead7f50600e1
28e918d4d9112dcb
c1e310faf7f7e020
0ef90ed808fd21d7
dadbf8d808d8fc0c
ed23c23507333b2c
30fcddebf70b0d28
ecfe1fd90b080dfc
fbf80ef10eea11e9
2ffb1d0fea1621f5
dd42f1be1805e7ea
3d202309102e3907
d7df18e8f1f70729
dcf50dfdf4ea0706
bf03f4c657f4f71b
0a06c2fad90c0cca
dcd7ebebf7e0fceb
00ce1019172b30d7
d4f3fe1c1ad0f9f0
10fc3acbf53b3907
e5d9f1080fedfce7
1f10f5ff0613cadf
1f1205c0e70be20b
23f91c40131f1ee6
de1ac5e413dcdcf9
dd25133116f416fd
f0ec23c22a08d3f7
3d202309102e3907
d7df18e8f1f70729
dcf50dfdf4ea0706
bf03f4c657f4f71b
f5e0d6e1d511140b
1aefcdeae418d818
1714191efa2c410f
1de7d4fb10efde01
3737ea16e52a51ed
20f0ee16eacfda16
0f0b0f12ec2ee9ef
e90b22f119e116e0
3bf9f22b0a041eda
c9dacede0ae610fa
faf5351903212012
d81df1f31119c43d
1e05d04bec0df215
c704d9e5140af4f6
2a03173ff3f9f5f0
eee92222dbc41636
f5e0d6e1d511140b
1aefcdeae418d818
1714191efa2c410f
1de7d4fb10efde01
5913fe12deec14d6
e2fdf7055813f3f2
09292c2931e7fbf1
13060eecd6effef3
2532f5431924fb05
0d26f4f80ad9f627
19210303d8d01ce8
c9ea09fc0bd9fa13
2d242e04f8311d30
f31e1f0d1adade08
14cc003318193914
f7f7e9f215bfc719
eee72c131e1514f5
c702d7db3abaeffd
e414e7fae81a25fb
fcdbf6d5deff0f36
5913fe12deec14d6
e2fdf7055813f3f2
09292c2931e7fbf1
13060eecd6effef3
0bee252730e0140f
d3fce80aede902d0
1d16151fd92545d0
f7100df11aeaeaff
11ee29cc2a30fd12
d30004e7fdd80842
2cf811f3d112e8d1
dcdd05fb11f9e961
fff5fd37fd082833
1200f1cd37c9daef
e727391129ff24ff
e7c617dd0ced0b11
dd0ffe24e70efef1
cee316d010f5cddd
310cfff4dcf607d1
dd1a01dbfac8cff3
0bee252730e0140f
d3fce80aede902d0
1d16151fd92545d0
f7100df11aeaeaff
f42b130eec1a4005
daba081d08150120
de45dd06e63d45fc
ed15fdd605fcf9d3
f7e5fcec1008392f
c6fed8f2fdf3ef0b
100038121717edbe
d4eae4f227f6fa14
2af6be0bd7fafbf4
f00fdebaf9e1f727
41eb1911ec370df3
c3d309d015fee600
fdd30302ce1916fe
f3f304bad3e4bdfd
110c12062223cbf1
1312d9ea0eeae71a
f42b130eec1a4005
daba081d08150120
de45dd06e63d45fc
ed15fdd605fcf9d3
500d093afa293407
fbf808e30ceafc2b
030c1a0d001c32ce
eeceece509fd1433
19f7ef3adb4f3bed
063100d5e4f0161a
31090616e05928e6
c2d5f2fe15d60903
03f53208f8e41c22
ceed12f02a0ecd19
07f6f2dcecce11d2
30fefce4e5ea17dd
0dfd120f20480825
e70af014fbf504ed
28250640e0d314fa
0ceee417f7e6cdea
500d093afa293407
fbf808e30ceafc2b
030c1a0d001c32ce
eeceece509fd1433
f9071016ccef0615
12c41dd8e2feeffe
2a1ddb13fbd815e7
ea1102e00aefe826
2ff12cfce51928fe
eb0ce6e109c1def6
2d0aec0b26261204
e003dbcb36f2211f
123cde1438423405
1506c40bede6e7e9
00eeef4ced3f26ee
ff10f4fe32cbf837
40ff17ecff2449ff
f3e5fec701ff203b
100d1a02140bf8eb
db00e01a342debd3
f9071016ccef0615
12c41dd8e2feeffe
2a1ddb13fbd815e7
ea1102e00aefe826
1f1b16eee2ef0215
e0241a06dfe2df1b
1c17fd1aeaef25ec
f719e3063bed0605
f1ee0b012d09d1e4
d80ff8bed2d3d313
f1fee6040901360c
d304f6d327b5d027
391b0c2d1f0f47fa
edf7e4d2ef22d0e5
142cc918dc23f3fd
fe0607e243d505ea
0cf50a22ff0e1eb5
f6d4eae92afa0f04
351254f3120a04ea
0ed7ebfb14b0ece7
1f1b16eee2ef0215
e0241a06dfe2df1b
1c17fd1aeaef25ec
f719e3063bed0605
2729f10ceefaed33
f425f50414f5fcfe
d20e17100cdd47c7
daf0f7dff3d7ece9
fac919fa153a19d4
05f0d7b0eff2f61f
37e30d3831fd07b4
08edcf130bc3e0f0
002bd3f0d030191f
18d2f3f9e7fde8e8
48f10d3ce30618d1
dcd8eee94cf0fd0f
27100d18ff1816c5
d60a07150febe1de
300efe2200230903
eb0414e723eef2fb
2729f10ceefaed33
f425f50414f5fcfe
d20e17100cdd47c7
daf0f7dff3d7ece9
191e1efcf03001f7
15dc1cf6f3ffc817
203cf229f71d5adf
1918e400f220f908
150b1d22f6fdf129
ebefd0fee51adcf5
02f71c0a0231e9f2
02e01d010ec7e701
0f2ef123f81df7fc
e0fff3ea0ed20110
54f2f1ffcc0d39e2
a02bddd91bf411d6
0416d905031feadb
081ff3f6d1e5f218
1c0a3d2ab7004619
f51b08c301dfdc3c
191e1efcf03001f7
15dc1cf6f3ffc817
203cf229f71d5adf
1918e400f220f908
0715092cc8f12ded
08e706c80b21fd17
0e0afd36f02b00d1
f80b240aed04bb05
1325ff25f75c0cec
e6eae90815cc0feb
000309dad2232c17
ebf0dbccdbdbaf12
3e1c0efef5112fab
e1fe14eff0ef0fe6
e0f0142314f8c8e7
d626d21d18a7cfef
08060a02e0dfff0f
f217d9fae9ec020f
3526081e10f308f6
cf030ac517eedde7
0715092cc8f12ded
08e706c80b21fd17
0e0afd36f02b00d1
f80b240aed04bb05
3004fd0bee0004af
02f3dcff02240611
0916e311e413fc21
eb04e9fd18dfd117
eed8171bfb3f45d2
0c0fd0d2111bbe11
2e091218002cfc13
e5c9e6f50df4e908
2236ec31ce2515f8
24fef6fc12dce9e0
232525f80f180204
e2e438baf9d50a18
3ced1f4102fb2a0b
cf35eff6d0d1ff08
0c10aa16f2311f01
f5f9c12d011a0109
3004fd0bee0004af
02f3dcff02240611
0916e311e413fc21
eb04e9fd18dfd117
6bfedef0ee0a23fa
d50dd8d7061b0ce4
05d0fdfb1ce92af4
f4eff0e1dd06fb1c
1a2833000819f700
0336d8dffd04ea14
ec16e9e9fa304604
edea03d22cc1fe0b
10071925f6063ceb
d2f8ed1453e9081d
1cfaf839092b3103
e7360ffdebe4ef1c
4217072bdc481c0b
00c228f11fe7eaf9
d5431b0ffc1406dd
0de6d7d2eef61802
6bfedef0ee0a23fa
d50dd8d7061b0ce4
05d0fdfb1ce92af4
f4eff0e1dd06fb1c
043dd12ac01bfde1
d0cf06fb020be1ea
0e01e740d1174330
200306fb1908f104
32362219d63d47f2
dff3fbf0e603e8d9
04c8050c0516dbd0
f107d8eeeff42f08
130bd7f206143bf5
cfe3b2e729e8e62b
20f61d2b132c24e2
06170adfffd1dd1a
35080ff809fd0101
ed3adc20d0ff1213
0b222a17e8380800
fef308d003fedc10
043dd12ac01bfde1
d0cf06fb020be1ea
0e01e740d1174330
200306fb1908f104
ff16ed1ad720c2fc
c41604c8ebdfe80b
3109fd3e06290905
dd070524f5f8d21d
cd14f70c00fe32f9
de03efbe15bd13cc
180103d4dde90b12
e7b1fd251be903eb
14e9d31c1afc34f4
ef1ec500fbd9d429
07193c02ea1831f0
be18e3c911b3ce10
02271a2b06d41ff2
f102fddfe3e0df21
09122f14d91b03d4
fbf217ec14120d09
ff16ed1ad720c2fc
c41604c8ebdfe80b
3109fd3e06290905
dd070524f5f8d21d
