20fd3029e70f3910
fb46ffedf0dac9f5
0feff5be1d310504
fade13ed16c2d120
3af515270328c2ed
d6d9f7caf6350502
2ff7e40dee2a30ec
11c819dcebfeec0b
fd062f0919ff1ce8
d8e011b5f3e6e7ef
f81febdfbf120ff9
03eeefebeec7ed1f
280b0b35fa0a28e3
f6e9ecf216ced8f1
1f115103cffefbde
e12903f4d2031001
1d0b0abad719fc02
d309f3cf04dadb14
002b0439ec153dd0
1119dfeef0dff6ee
f5ef170c36ff1117
e5e81bd80f0ffee2
d8d61b06dd160e04
1906f3ed2c00c222
2df8f822f544110b
d9fdf0c51fe0032f
5a261b1200421bf2
fcc6f2d1171a1024
19021be60c1b1ee8
d4bb14153808fb11
141ced371a1b4219
df2703f4d2011002
1c0d0ebbd517fc02
d306f6cf06dada12
fe2b0139eb1440d3
ebf8fd170603f21f
f43d15f0f00e0af3
d6dee6c7002aadee
1a06ed1e04f61929
edf9c6ecc8d8cb03
2a0e0152ec0c1d13
31fef1fde3fc0817
10e42ce4c7f5fbda
efd3d700f4c30305
26f5ed25f50a55e0
d80817ef28ea0103
f713fa11e83c06eb
f5e3091c26d7f5f2
2cf5d953eb300de4
ececcbb105ccfe12
29d2dfeef903ff04
ebf7fb170604f01f
f13d16f1f00d0bf4
d8dce9c6fe2aaeea
1907ec1d05f6172a
bc0f22f10606ea1b
44150e3afff829f8
e4c7ebeae8e2f21a
0c1ff32c0be8fdeb
f320dbde3add13ea
dfec06370713daeb
cbf80de81acaef09
14191dea1aff3eed
360a05f10cbdd605
17ffe5c61bef18cf
eae9e3f529ce0af4
fb32033217fd142d
04f201fa32dcd7ed
07efe211aa0e42f0
e5e9f4d7eee9d11a
34ff4b05f41cf61e
bb0c23f30606e81a
43180b3bfff82afa
e7c6ede8eae0f119
0b1ff12b0ce8feeb
c9ff22d32624d215
fdf7021b06f21c39
e7ea02c2f5dfdd0b
e10b49f01ae0d6d3
c50a01ddfee4b508
e90b02f5002a1acf
eb2924e9fede09e6
09dbf2040823f80d
d4d9e9fe04e8e6ff
f5032602ba001a08
fcee0ed838d6f3e4
f254ec03ee1ee9e7
fcd1f0e0fdfdf233
650efe1fdd1f23f3
d70ec70b09e5dae7
05200039022a2aea
c9fc24d52426d113
fef7001b07f2193b
e8e905c2f7dfdd09
e0094af41be2d9d1
0712fde7fef3f111
0fe9f5fc0efd0aed
d3a7f8dc050dcc3c
321ded12cd1f0b20
fce90fd2f6ede3ff
12ee2614253b1d0c
eab306c007d8f505
0e0f21e9d9130b1b
ea020cec2bd957cd
0003f8490eb925d9
fa19beff2e0cdf01
16d4f9f1f70b02e4
ebe6fbde39e4de1e
2bf80401d6112511
ffda05fbfce2c818
0511fe1c254a2e0b
0612fee7fff3f010
11eaf6fb0efe0bed
d7a5fadc050dc939
3020ec11cb1c0920
ddecd0e3fedcd5df
060dfc07e91edf06
dce4f90116cbfb03
dd01f3384f152218
c01c0ae115fd01f6
40e014021d0a1ae3
edf1dce632b60c1b
fe23f32fe0162af9
ee0f13ae17daafff
eb030010e70c02ef
0ce704ec1ddbde12
0a26eff60af5390d
f71ce0fef1dae70d
f916091dee14ddf7
e7f003ef0644cde0
3c50f4e7b5d20dce
dfead1e000dcd7dd
060dfb07e71ddf04
dde2f90018ccfb03
ddfff0374e19211a
dc270113ee03d824
1923f112f92e10fb
04d2dba8edf803e7
fb05ff7f05131ce4
a4eb2be6fc20f3ed
20f6f613f0f13bd0
1ce219060bfbd00c
0129161be907f3c1
d504f00f0bdcefd5
e00bc80af1201906
eaf9b3d433f5f01e
2f35ea19f41a12f8
170f03000feb06eb
1200210eea3a293f
d801ea190ce503fa
00190cfcc60f2305
da250013ee02d622
1724f111f72e10fb
06d2dfa6edf705e7
fb05f87f04131de5
ec0623f1ebe012fe
104bf71c01f516f8
1af9dde62e0dc6f9
1ff60720cc24f84d
dcf107df07fcec07
ebf534400323ee3a
0ae0e502d8afe400
2ff6ea4dc7261ee4
17e5feda1017ca1e
2eec0be8d8ff26e1
f1e825f426f9e600
3a0cfe0fe0faef08
dcf2d4f0e010cf1b
e512fdd2e01510e4
e5061b151cd7c611
1d3af848211bfffe
ec0524f3eddf12ff
0c4cf51b02f517f9
1afadee42d10c7f6
20f80620ca21f44d
f3040de101f3d1d8
00fbf849cffe1617
01d411e210030cdc
2b1d024f1f2711cf
1508020c262ddf0b
182515019e100700
f1f1ead3ff2aee18
141afe21e0180b0a
cff4e5d210e0fff3
fa11feda254a121c
e8d92521f3e20123
fed7ff1cffd3feca
a9dff123ef06dada
df120a12da3c240a
f908efe31be1cb0b
181cee28f14532e8
f3030ee202f3d3d6
01fbf448cffb1518
03d412e310040ddd
291ffe4f1d2814d0
05001ac7351aebf3
0f431f5705120b31
e4071c1cf7ff2ae6
213226ebd94220f7
e8e8fff7edeafeec
1a1c0908ebf90af3
d9dd27cc2acdd612
1537f9eaeb33fefc
e9dfeeb9d0f9b001
0dfd270e02093f46
091314da3bf5e32c
e6062513f4f0f7f6
f30008f21600f123
0830e820eef319d7
03ff0dfb1a00e219
25b1f4fef73c1c1c
05001dc8341decf2
0b441a5904120931
e4061a1df7ff2be8
1e3427edd64020f9
f0db1a152a10d417
e6230d070cfd1d13
dc1a18c72ff2ff16
fc01281ff40c2ade
d504cad92bcfda29
3efdc219dc150015
dcd7f5fd26e201e5
04631607da2a2e24
200539cc03eac514
ef20e631ca07110f
f4ebe0e1e5e0baf4
340ce9e9d432e0f7
0d24e4ededfffd02
f318c4f42cdc090b
e50eecd6f60af9f2
2526261afb0c010d
f2da19162a12d314
e4210c080cfd1c14
db181bc82ff4fe16
fc012622f40c2ce1
ffd407130505b240
df00f424cc21f3fa
dfe41bec1ec1fbe5
f8080efafe08f1f9
f8f004f22a3adc04
ff13e52a18170a24
f9ed1dd405d9e8ec
033c22209b073f15
19f63bf61f1dec1c
2c152009dcda113e
ea111bcc2cf7eb05
2603d0ef0c1644f6
e9e5f8dddece250c
1c2d322a2926fa18
e103f2f80fe4da1c
29f23223f5161608
01d406130406af3c
dffef224cb1ef3fa
e0e31ced21c2fde5
f8070efbfe08f2f9
d6e9fdc8e5f3f3ef
e8feff30f91133fa
cae5fad322faad34
0d15144cee041226
11d70ff613d7eadb
0511e328ed2bd60d
f7f127102d23d503
1a141cf7d62125f4
deeafafdfdcbde19
3507f91b1afa1bf6
de39153de604ee14
d7290906cb0f1c29
14e1f10900fb10f4
151c05f7cf1813ea
29e916b2efe1d6ef
330cf92daed5d217
d8e700c8e5f1f3ef
e8fdfd30f81134fd
cce3fdd322fcab2f
0c16104dee031027
01f2efd801ecf5ef
1215b42be4db2528
bd1636ed2f00da23
fe52f126f453fffa
f908dace2eeedbee
1d58f7fb0e021e21
f8e8fd05e606d7ec
0cdce603eb0653f7
fd03c9071ffeeadd
56041d0ed411051d
020232ed21fd0413
0319ff0df20d170f
0feef800eddf1823
23ebfd06d82802e8
4bd5fecd081b13f6
0c300f34f51032e8
02f2f1d703ecf6ef
1016b227e6da2329
bc1337f02f02d821
fa52ef25ef5200fa
f840eeeb17d7ece9
0111f9c7e42e2e0e
d3cdf1e40bfdf0ef
183dc41fe4190443
e51406bdf2b6d8ef
22e8e514f8f530d3
f0d2e4f333f8fcf9
ec031102cc08f901
fbfc22e918f0bf16
10352b13feee280d
f90737e42df3df28
07273507f9e30fed
18dafdb9f329d8ee
0b18ca4ffafff9f7
ecd1f2e118d903e8
f812e2c5fe01e50c
f53fefea1ad9ede8
0011fcc7e22d2e10
d6cbf2e30bfef1ee
153ec21ce3180043
e7fc06f106dee90d
1932cd4bf42827f8
28b21ee21ef70d02
2b01081ceb15f70d
e901fc0a0113d301
fd150a4af70a01fd
f218fbe537c0d928
f6da051bf1322d02
05f8210ffd20fef8
131c1fee06f5f7ed
f1ea14e05705bbce
1e34070aebf7f6e3
f2d22119f0fadfd9
1a1b38f3f7d3192a
0d08df1222fff8e5
fa1caf68f02e1f1c
e7fa07f108dfe80c
1733c948f22827fa
2cb51fe31ef90d03
2b03061ce914f70d
e8e6f2f3e6f4e717
12ff16d2e3020209
e4b31bec331fe3f7
d81bfb41fcfff71e
f51522eb15faaefe
0441f60d0f0b2fe4
f1f210e3293ff207
1af82d4611003605
e61fe7f205e0e5f7
fa20f41cd6f9e5f4
f0c70ff51c0de4d6
f915ed2c0102f804
e8d31cf9fcf1fcc9
d223212cab2eeb03
cc1c14ed1bc1f313
03f7c0dbdc45371e
e9e5f3f3e6f2e516
120019d3e3000109
e8b21ced3122e3f6
d619f841fcfff61e
c8bc02f60cd102ff
062e0ffc48e62fda
f7d70de51f191fff
0526cf43f2fe2b0f
f1f90d034122a1f3
102403f4f530f318
dcf42eeb00da0615
eb16c52ae42507e3
f3e3ef062714fb10
12d9132edf3911ef
032011d3020ac9d7
090112d6e422271f
fde6f9ea1f3dd4ea
01140e11d3400037
39f701e2210d09f5
1e14ec32f9fa121f
cbba02f60fd202ff
032f10fd49ea31dd
fad70fe61d1b1f00
0326cb40f2fe2a11
fcd012e706edd2ce
f1f91527e9f82bf5
ebd832e6f7d5d90e
de1bc71a15001507
d3c1def625fc12ed
f855defcac1805f6
33e00bfe45f0e9fd
3fda21f2e4081a1c
f307e51f31fb0320
fef7f420fa04f80c
f9c5491ddc02debc
0a0cdf52f61715f2
e613e2e818d6d6e2
0b111f21e4dd0619
eaf524c9f6ffeadd
0802061ce8e605c7
fed013e807edd5cc
f2f81328eaf72bf8
edd733e8f9d5d80c
dd1ac61615011508
e71014e81e0928f0
4411eb02f5ca3022
eed903db2de0df0b
0230ddf3fa3a32f1
0ebb20e24320f806
120cfe0ae82119fe
cee215ff1716cd21
c7fabd16e1fc382b
faf2f2b10be90d05
125335280d270431
2913f413f2dde214
f9201a0cfe06e331
fbe7111001f7fc36
18eddf25e7f23e11
01f905e901f7e4d7
f402fe1ebafceb2f
e60e15e91e0b29f2
4314eb00f8ca2e25
f0d805db2ee3df09
0030def1f73a33f4
e0ca37dc07c6bee9
f114ecfc121919ef
e31719da4301e4ee
1a00ea12f7cef52b
0fed03055d19e6c7
e214203de9f81602
ed0704d311d5150a
1d34460611300d5f
e4d11acb12fbe0ff
e830ea000af2f807
19ecf3fdfe04ec19
0f1ae3edf32e2beb
1ef729fc2aef040b
2f162026e2d11b07
23f8ebe513e8ed15
2507acf5e1e30f10
e3c939df0ac7bfe6
f013ecfb111a1af1
e2151bdb4305e5ed
1a02e911facef32a
f10346fef6e9db06
37173931bbe90613
d3ed04f2040b03e6
0e0c1411fd2df113
0b100dda3dcdd1da
dd31212ecb033219
16b629160905e9ff
f514080ce40210f1
ebd804e1f502bff3
0cf0eb07b70334f4
d9ff0ad512f4f326
d737def5e6101131
13ea10d4f131cd1d
e12de2261f10df37
daf703f823fffec1
01f6cedaf2f8d6e2
f0024602f7e8db04
36193634bce50513
d4eb05f2030b04e6
0e0d1312fb2df012
1ae326bd31c3f713
0b2b001c1114baf4
de090d0302e0e5ee
1701fe16edc61cd8
11f816e7100511d8
d41aea18ca211c30
05eb28e62bb623f0
021711fae7e1fb0d
c40921c527f7f3de
312febd3d4133d1c
ebc4f8f70e17d90d
c8fcda1fead6371a
faf6ebdeeb11ccef
fd2ce60ebddf1b0b
15f80020e1ede6cd
171f1416fd0123ea
1ce529bf34c6f612
082bfe1c1015bbf0
dd070c0404e0e6ec
1702fd16f0c51fd9
00f9e507f31e03f5
f53f0a0bd22d5c16
0dda0eeb10fd02de
36cec10b153aff0c
20dd45f538092a14
f1f4f204f120e516
0d100aec16e2d603
0e3ef13ffccf46ff
f6f10cfb2118e5eb
f148ca16d31f2b08
d6dedfeb240df8fd
fd35db13d9e4f514
f2f81605073900d3
17281820f8cf2bf8
fc1ad1d212d0eef4
ef0addf8ed350919
00f9e505f11d04f5
f13f090cd02b5b1b
0fdb0fec10fe04de
38d1c008123bfe0c
dae734e355e20b00
eeebf5efdbf7df14
0812d5ed24e6f2f7
1512071cf70418e6
15dd090efa29ef22
e2f0060201fc321d
eff20ff8000015e5
231cdf0ee533490a
f01e08b60a022ee8
c00be84803f92c0e
2ded2c4315f80cf4
322cd219d21c1f1d
f1b7e7dd0200eae3
0840e107cee3551c
0acf25d51d05faca
13280dfd09ea0af9
dbe536e556e60b00
f0eaf6efdcf5de13
0712d6ea26e8f2f6
1414051cf70319e7
30aaddc4261218e6
31d4f80fd3e30df6
f7b237f6fb32e7f8
db270b02020a2a01
cfc803181af7f0f9
1c1b062818090d4b
11024a0402f4df03
f9fde016d622ec0b
02fe26c4031019e7
16111d050a271606
040e162b23fbf5ec
27fcebf4e3061e2b
d2f7fcea0d0704e8
d532d21cd6d61d06
21da22d3470ceef6
db001512de3d41ed
34ade0c225141ae8
33d6f70fd5e10ef6
fbb238f9f931e7f7
d9250b03010a2a03
0ef2e3e91ee5f7eb
0804080fd1f909ff
ca0a04f516071401
f51df3e525101c0b
fde406e9f20629e3
e637d11aead3b207
04e115ea0df5d1f8
b1fdf0f6f6321de6
25e745f3453fceda
1a27ff27dc100a32
d8e404b72607d905
0a18f5e6de0124e5
ee0a22e60fc801ce
0c1ee4ebe9ed2209
15e236da25dab4f2
0f161f060cbe0742
0ef3e4e81fe7f9ea
08040710d2f709ff
c90704f515081403
f41cf5e424111b0c
0e07590933efd7cd
0710c916c5f0f30d
f5f0050315def2fa
eb14f9060cfd14ef
fcd9c3db2add04cb
21d7162ce0fc2802
e3ea2cd524c9e0ea
f24013ea07f5f0cd
dccd27fd0907d50a
1a30d9f1d207fb1d
10023502fc1b0dde
0aef3139f012162d
04c217f0e50ad307
d217eb0dcdc70527
1ce433c2053cfaeb
df081ae5f60c0515
0d07580e34f2dacb
0711c813c6ecf30c
f6f0040417dff2f9
ea12f8060cfe14f0
0ef6171227e3e0f1
ec08f919e0df2237
3bfd2ef734f308f1
180615280fed1a35
fdf238bf0b3ccfdd
e9fdd1f4dceb2221
f5ce41f530ef1109
05323a34fc1e06c0
f6060c130b2ccfca
2418370ee5271414
cbdf210630edfbe4
f80bcee6fa0acb03
e5cb130908e2f8f5
f810f301ebf3f92b
3af820c6d8120012
f3380c1ad2f524f1
0ef6161329e5e1f0
ec07f719e1de1f38
3c002ffa35f609f1
1707122910ee1736
16fdedd21d17fe0d
021f291ac40a031d
ca053cf1702d2ad4
0805fa01e2e20e42
3de134cfea081d11
e70ddbde0c270cf5
18e4fef40121d2da
fe0022f409240b45
fdd02414080bf215
fe1dd511caeb3fe7
e6d4f40b0ce1fbe8
ec070715f20915f6
0dc4250207e7f2d0
1ceeea281af804e6
0bda3501132aefe9
0912d931c7182d37
17feefd21b19fd0c
001f281cc307011d
ca023df46e332cd7
0805fa00e4e00a42
ecd2d9fc4420cc19
20fef926c629fefd
f10b16d71168070d
f236fa24ec0bfefb
fbf5000a42c8e1fa
fe11ff220abe2817
03c303ed0ae7f8f8
f832d40ff8f21701
fd092615eff506eb
f0f8d6e81219ed16
d40a35102e0de1e7
080603fdf4fd0307
17f6f3da1ce7cbd7
eb1ff715162bee3d
20df23ff353e21d7
b92eb909f3fc1a44
efd1d9fa4223ca16
2000f725c426fefd
f10a18d80c69060d
ef35f824ec0afefb
fdb8e8de1324bedb
d6f9d503cef117fb
d4dd1efc0efeecd7
0b0adc112f02eb2e
18fffcc00e04ecdc
4435ef07e3fd0e38
f0f408f7f309e1fc
ed140cf3cb1ce507
020c1d0f39f51213
e0dee8c1fcf63bf6
1eef2cee2e3105f0
1e15cd27fb0fc8ec
fea4eff5fb06dbf7
d91fdb18da1e1df1
3be40415011bf8df
f8f0ed38c4f5fa41
00b8eadd1124c0d7
d7f7d500cfef18fc
d6db1efe0effeed6
0a0bdb0f2e05e92d
16124ce923e6f903
dd2bfbf3e6e22725
e802eefc2cf1e1da
061bee2e0aedf3e4
f21d06190116f90e
fa18b91d0cfdfc41
dcd9ecf70ad9af0a
dc1b022edd1a2014
16e109f02df6040e
1622c243dfd528f3
31ef23082538dee7
d70f0b09e9fde30f
0dcb0b090f2529d3
0226c7edbffefc1f
dce0e61b150343dd
f3f7ed0d3009313e
15134ded24e8f903
db29fbf3e8e12527
e801eefb2cf3e3d8
041beb2d0beef5e4
d4c4f3f9e024f0e6
052af411fe131a2e
06e3e5021705021c
a1e1d50dd3fc0e12
fd241ae81b02f10f
f3ead34504e60f1a
23fee5f41b00fbcb
15fcd6f0e12b0e06
09e3fbe0fcebe9ac
e022f4f420ddef1d
f4b9332143f1f718
1a46f709f1ef2a37
d9db17fd2429dee7
c2fef50901dbf5ee
fadb48f442f9e9f3
f2ffe702ccf1c603
d7c2f3f8de23f2e5
032bf310fd13172f
08e3e5011606011c
a3dcd40bd3fa0d12
2714f002ecd806fc
02fef213fae1061f
1af53ce519e414ce
003100fd01daf916
dde904f12414face
ee260ff2f1ed180e
41f00fcef5e9cacc
f8d4dc1918e32ddb
e3c019e028ecf116
0a5ed626cdeb062c
eded2c1b1d1006f5
13f8c323cdde1a0b
16ee0044520bfbea
0101ea0cfb270b0a
2dd92f06e805dacd
f00e21ffceccbff9
2616f001eed707fd
02fef113fce0041f
1af73ee81be516cf
fd3101fd03daf816
1af5e70213faebe0
152a02d605f040ef
f8d51e0001f1fb16
243f0df6050cf239
1d0aeff42848fed7
03f9b90bcd144923
d90a20ccf5de1bd5
033a9f0dead4221b
490f200a1a3421ef
dc22ea03d40efe2b
2ef20bdd1a30faf5
f315fef0f502f51d
e2d10b1235151719
e2140c4bf4ea0d06
fee339de19e914de
e6ddeded030b1dfe
1bf7e70013fbeddf
132b04d606f141f2
fad51e0201f1fa16
21410df6040cef38
f81e5c000bddd91d
0610d1f7c8f7140e
fbd7f3eee71cf3c8
f201050cccbbff01
08e440dc17f1d8d6
fd07fb340cd61c14
c7e3d60e1e05f7d1
d241dc19eef3f80d
350a15f40f2bfef4
1520090cdf33e606
0fd9ed1cf9ef05d0
e8fd092419e50922
e0ea1cef151edee3
c71a1703e0e8f708
26c15c151004fa04
eae3cdd3c219d312
f71d5c050dded81b
0511d2f4c8f4130f
fdd6f4ede51bf6c7
f200050cd0b8ff01
1ce12eca0e05f6d8
d811be1ddc29cf16
22ee05f911050607
2e1ff1f3f7173c07
3f0104fd0d03fff4
ed10dc04d5fa24f5
33d512eb1025080c
f7f20b0c1b281248
e7150c26070d0fcd
fb080021dfe32402
4ad20d0c2200f7dd
012b0ce1eae70840
07072f0d333e0611
243d0cf3ed00edf2
d4b417ee0e42cec8
0ecdba1d0ef0dc18
1ee231cc0d06f8d7
d70fbd19da27ce13
23f005f911060508
2d21f2f3f6163b0a
1dd71cec11fe06e1
f427e30e3bff22da
4bf422053916edd5
f60e1a09c0e6fbf3
2f0b1b1cf50623f3
f9c7d7eef4edce0a
ecc2f804152421c7
0225d40ed40dfa0c
e4f2ebd207f1f5c7
f3e8e40c08f01328
1de30ef011260fd8
f6f117f3f123e9f9
16c752ce2425e3f3
f433e803e8cd3905
b8f83c351110d7e2
dc1e050de0172425
1fd91dee11ff07e2
f226e20c3b0223dc
4bf821073819efd4
f50d1a0ac2e2fcf3
1af9240c1a261ad0
deefcb0a050334ca
2cf71a05141fd811
efecf8f0d422d707
01cf1c0b102316d7
00f9e330f9e3f80a
2ed539dd092c0002
fd16fcfb1adefef5
11ecf9102005ddaf
fa40f915f30024eb
ebfe1afee90c09fc
fd2af3f5fd1a0f36
d9e23ae72e0acbe5
0b26050fd8c1e951
1a0b042d281c53d5
d608071bdd4b2627
1bfa230d18271cd2
dfedca07040337cd
2cf919061220d70e
f0ebf9f0d21fd704
243125f822170f03
1a54e8fd080bfb02
f8dc0f1afaed1bd9
0feddcf4e8e50b2e
f7ce2cf444403710
bc1ce604fbe1e2f5
4ce200e7182c1de3
f4fcff380f03e10c
bb01e5002506c5eb
e1e8c118fc06090e
18e823132f20e9d3
10eafcd618f6162d
16d345dd0c28f6ec
dc15fe24d71f2117
16fb01132a07d1e5
ec3e00de110b152a
213325fa21190f03
1655e8fc080cfb02
fadc0e1bfbed1dda
10eeddf2e9e4092e
23e51b200f1201d5
e0ec01e7e60c1bfe
17e223195603fad0
e6e5cf04f501020b
bfe700efe910f00a
f325f0060705211b
12d10726f64425cc
ce20f727eddb14f6
f6df39ce17f4e6e6
1cf8dd13cee4ee0a
3cf611e90527dba1
2403172ef911fbdb
2bee00e0f3233e08
082ee1f507fad932
05fd4d103af60bdc
c6ff02c4efeb2401
24e719220e1303d5
e1ea02e8e50b1b00
18e3211b5608fdd0
e7e4cf01f500010b
01060adc1832b8e3
e90efd1805d2f3ec
251f5e0b2018f6fa
ea05ef1b04d60f16
1fc204d9131bf4d5
d02207d0ceef0153
20fc1e050f26211e
010cdbeccc1df3ef
1cfbea14f6110dcf
e2f7d0caf8d4e21a
210d25e5fad3ebf0
1d01e623d70b0e15
cde11dea380108d5
f60becdbe5fed901
feb0f5e0f5f9c702
ed31ece025f7d93e
01060cdc1633b9df
e90dfc1708d2f4ec
23215d101f1af6fa
ea04ee1a06d70d16
23ff2419340fe4f3
2a08d8e7ecf40600
0a2310d817fde5c0
e9fac2fcf708e032
e3bff2021618fab4
df04cadd00f61b25
06e106ee0a2b0ee0
281202312c0337fd
31040e0844090201
03d912fbcc01f4f5
3be32109d1482db3
e521fc0725dcd90d
14dc20f61ae20509
eff2110705f0efe5
18c334210f2601e8
cb2eda0eb9fb14fe
2301221a3312e5f2
2a0ad9e5edf30600
092312d917ffe8bf
eaf8c3f9f607dd30
04f11d0022fb08e6
0019f5120cdb2614
031107eed41907e8
e810f2f8cc22d743
24f0ecf32d2300cd
0fed162bbeda03f2
2fec2e2beafed405
181af4ffc2ec182a
4f0742fcec0cf9ff
e80de1fe1cff0f2b
1df775e1300127f4
f250d3020517efed
e9db141af9151ee2
eff3f6f100f31a0e
0d0f0a141756e0ea
ea272ee1e1e9c115
05f11d0222fd09e6
ff19f4120edb2516
021108eed21709e8
e70ef2f7ca20d441
02d140eaf31fdddd
fdcaeaf5ebe3280c
3afa17fa1821efca
cd0eb833d71eeb1d
11f7cd17f52708e6
de1c11f7c9f52227
fde01be5081b2adb
1413e9f3ece3eb36
0ee8520e2e1fe80e
bf50eadbe9cfdae9
27d6dee0eef9140d
0504f513f90c0e16
08e11622e7fafcd2
e1c0f108fecbd7f7
0ce71918f4e812fe
30e3e8e1cffc0a21
05d141edf11edfdc
00caebf4ede1270e
3afd18fb1623f2c9
cc0bb52fd61ce91c
14011d0d2720fcf2
404214e033e8d331
01f35a0a150c2115
0717f4fde9d7ee31
080d042ce705de20
fa0de610fbf611ff
10181ff624150fe9
ca1f010be6effc2a
31f0f3f347083108
022bf31ecbbb3610
09e915e1f42716f5
d5f0c3e5dbfbf91c
11c33c1b02f50feb
e2111504d5ed0953
0c2afdedf0e8ddd6
b6f1d5e833010712
14021c0f2522fdf2
3c4516e134ebd12e
02f35a0f150d2017
0618f4fcebd6eb30
12da421514042bd0
e3d4e410fafa2b32
1c13f30b2d1feff1
f03105f4fcbd2501
3fe314e2c61adfe7
2531f0f2d2050aec
07eb302ce90efbeb
d4fdf90e18f8d11e
20033a1ff00326f2
0e1fe74ddc25e31a
1b0d27e8152a45ec
0006c5d7f6d4fe28
f3e00f371823f705
e7f2e7fbca11093e
33d1e4ee1228ef23
00ee1ffce5edf323
14db411814052ed3
e6d2e30efafa2934
1b14f20a2b21f0f0
ed3006f400bd2503
22fb0b0d262cfc26
e21c06c7e9ebf854
230ff121f428e50b
c603021be90adb3f
030150e40b2406db
1f0f271d10c70936
08cbfaf61e32f11c
231dd3d5e1d916fe
18fd1df3d30ef3f7
ebe5d90512120814
09d6231543f92219
f2fde529b809eef3
31f2110df10e24b5
1703dfe11e05ce23
2de81604311d05e0
d401c8ed1e0a121f
22fd0a0e242efa26
e01b09c8eaeaf454
2211ef21f227e509
c600001be909d83d
01010be2ef03dd0f
13151700d1edea25
f8e31ae6f41118ef
f02e0eb3dcec0043
26e6132d20fe1ff3
8905e909c6d7f002
32080f0ff8f5ffbd
0d19e3af40e41f20
1aea38df27070429
bf06e71a19f40820
072338fe2f041602
09f5fc2003d41847
1ce70f3719031adf
0103dfd40ae8f2e1
09f11de30c160ce9
12fced25fdc5ec0f
01010de3ef02dd0d
12161701d2eae824
fae31be8f31119f0
ee2d12b4ddeafc43
151f163f050d0af3
0e35fd01d8c30e0b
f0d9233adf2a0ef5
f2e5e4e5dbe7cb30
1d0b3306001ffcef
0725dbb7fce20a06
feb812e804ede503
17f5fb09fa0bea3e
240b13ce1fdb03e5
a9122911cd02ddf9
0d3114dbfb1ce9eb
cb03ee0808e5da25
06d000341b511727
db04d7f90804084a
0ce52efbfa02d6e4
caf1ef1cfae2da0b
14201340040d0bf3
0c35fd01dcc00d0c
f2d8203cdd290ff6
f4e5e5e4dde5c82d
16fe23121bfe0dcd
bd030ee612e7bf44
23b808fde72de51f
e941e8152fe1161a
16f0f23e3124fbbe
ec0af00ef31a03e3
1cef270e1c0c22e7
db17f10cf7f5e120
eae71224ebf7d5db
c110b8fdb8c1e5f7
fd0f21f0eb3f21d3
0de1ec29faecdbea
4715f92d180efc0e
12f3d3eecdebf9f3
f4220c0afdfed6e8
11fff40309faed38
16ff22141bff0fce
bd0010e713e8bb40
27ba08fee52be41d
e640e71430e3151c
010f13bd320e49e0
fd0ef5e2fad22034
0d0ff4101544c2e2
f8cfe7faf5f2f72c
0a011323ea110cf6
fa17d1f5ebe9dde5
e2af42ed1109f8e0
dd00e9c90cffebe2
29f30dd300124112
a7f2cbf7ee0d1d08
1aee0b152a01edb1
c925f7ecebf203f0
fdebf6ff070e11c8
daf5cc123cdeed21
2909dc23fc1c1016
121bf2d0fbeaeb2b
000f17be31114be4
fd0df7e1fdd21d36
0c0ff30f1145c4df
fbcee7f8f5f1f52c
fa02143a4d3d05e7
e325cc1bf6f7d41a
290a22fac8292a1a
130efcb4e6d0f421
2f060b001cf22210
f100ebfdf4f3f8f7
07e80602050bf713
26e206db19130216
4216091201e7edd7
f0f4f2e6f1f00a2f
26ea45e6e92cfcbd
080ee11df1f6ef18
2dcd2a06e2093bdf
f62becf70db321dd
32fcf7eb144a00a8
e7e810ead427f700
fa02103b4a4107e8
e223cb18f6f7d318
290c22fcc626291c
120e00b4e9cff221
32e8f12c242f07b3
c808fcdac2e2f0e7
0b0a172015e712fa
fde507f815da0832
eeea4f19e830f117
d00608e506edca13
23fddcf64109ef17
e8eddefaeef6b824
00d808d0c8eb0d07
1ffef019e013ed2b
3904630c01fb12fb
d3f4c6ec13eb1823
efe22904011bedc4
ef2922dff9acfa03
19f61bf8ee08f9da
ececfaf80ad0e2fe
33eaef2b21310bb4
c805fedac4dff1e6
0a0a162117e912fb
ffe507f817db0532
1df7120312fe3024
c8f303d7f8f4c733
f701d5320524f5da
f2d3df07ccd71b1e
15df0f2cfa1848e6
03ec172207d1fe08
260023cc080c01e0
be01d7f0d9cfeedc
25cb152d29e5db03
e31af2000ed7e4db
db103d0600e3faeb
da00b2d4f015f719
1c1707010af60cc5
ee1aff1416c12204
07fcfa1fea2628be
032addf632cffb24
1ef9120412ff2e26
c9f005d8f8f3c430
f700d2300324f7d9
f5d3df05cfd51920
140bd00d1a0932ca
08fcf9fefdef0a33
2001fb1907f7eefe
f3edc70902e701f7
d6eb3306282629f7
d4f61af6ffda003b
101804e50d0bcd09
fdeee61b01e4cf2c
02e81d23cd0200fd
d329febefad0bfd8
3f0321310a290943
170ce1e91ff10233
1af938eafa1d0217
c21410e1fce80f22
112b402a1b0528cf
bf41f81bf0f7e244
130cd00a1a0b35cd
08fcf9fdfeef0834
1f03fa1907f8eefd
f4edc70604e701f7
fedf2f2ae0fb36d8
1301de06c7dfcf0a
201c2df8e9fe4cfb
f3effa25ffdae3fe
ebdc142916fee4d8
d045e7f424ee18fd
1e2f2fe82df21a0e
e6ec0ef623e51723
1418123408351f12
e0fbf60ee7d1f61b
151b03cbcc05e2f1
124604d2f801303a
2df40301022518cc
e7fc0ee3f9dbeb21
3e0f1925330c15e6
da0bf2ba04cef2de
00df2c2de0f938db
1302de04c9dccf07
1e1e2efbe9fd4cff
f4eef82401dae3fd
12ebfb2601323cf8
f3f2ce0ef8ebe033
ebec1d3a332e02da
d71214ede9bbc820
33f90516e50913e9
d7fc0304f6190200
3c18e5daeef218fa
cdf2e8e01b1def07
f5bc493ce44ae705
cfeadecefce828ed
0f20f011f1261ff9
131ad112d4130838
20ee1821df1d11ec
32190df9f3fa2304
1f3e2b02141934db
e101f232f9e3f4f9
14ecf926fe323cfc
f4f1ce0bf9eadd32
eceb1a3b303104da
d61015eeedbac61d
202c3506020623f9
ecd81ff8f8ffc532
e411df2a04f112f7
d433ecf7e4f82bfb
20f5241e040af80e
cf31d1f513e40b3d
0ed9330c2b281fef
f9eee6f129ff2138
091224090221fc26
e726ddfeebd5eb3c
3f3a35d801075ce9
de0c0bcfeafed2ed
fddeef0fb751e2ff
faebe7e4dfd4f927
13f0e8faf9301103
f4ec12dd0f04e305
1e2d3509010624fb
eed720faf8fec32f
e30fdd2805f112f8
d130ecf5e5f62bfd
26da0ceae80616e9
2311a5e5e0f7f10f
fe12070bf02219ed
cda3f4f0fff5b90a
63e11d3500360a09
b8fd21f20de8f21f
18e7f0060d04200a
ca0de7fa4be015f3
02dd33fb0befffd7
def4fce5f7ebf8ec
0a022efc29472400
0ce1e8e405162318
0addfe1be2fc07e2
f90703e8ea13d430
f1f2f829051ef4dd
05c8030fe49be90c
28dc0debe80517ea
2213a7e1e0f5f00f
fd12060bee211aee
d2a1f5f000f5b907
0b16f6ec313b1ff7
0217dfeaf8b4000d
4fd4f6fdeef73706
f2f700e10306f4fc
27f6271e201434e3
dc12f3f1f4b4dd0b
241e3635d150f4f9
1d28e0173becd428
1b0d081c1400e40a
f116e9e5f415d7f7
1710091f2ddc22ae
ed13d9f82a053922
1c311afb19dbf320
e7dc2f0510c2d711
f810070bdf0910dd
ed02f8d0fbd2030b
0a17f7ec2e3d1ff9
0017e0e9fcb4ff0d
51d8f7fdeef63709
f2f701e10206f4fb
efbe3111fe2c16f9
11f5f8a122c8fbfd
0b30f7fbfae22dc9
e0ddd4fc07dbce0f
f9073be7fc310ed9
09f214e024e3d7e1
31080537fe0bf5cf
dee4bbd61aec021c
0504e112023718e5
f6fcfe010fdaf8f7
27f72d0bdada2901
f5152017ece2cdf5
46160e1b04f4e4e5
ff0ee322d606020e
580af11e1c04d303
de2f00f3d4ced40d
f2bd3014fc2c16fa
12f6fda125cafbfd
0931f7fafce230cb
e2dbd4fa09dbce0c
d800222bf8f80416
ee2e13d3f90dc63f
03081f211ee22106
d9dfddd61505211c
3cfe3c122f1415f6
17d4f007c8c3e500
24faffcfd33cf61d
f7ff09f7f7d1fdf1
f4d9e80e140148f6
acffd9e8eb09f817
23f5faedcf0b07e9
eaf309f20dc7f503
2af01cf8e31406d0
f30f0fa21c0ae801
112d1eecf12d1bea
e2d9f3e01eaff72d
d8fe202df9f80317
ec2d16d4f80dc23b
02081d221fe32108
dbdde0d41506201d
012ced30e7f52300
eaf7fb2c18dcd40e
14e72f0b1e0af2da
e6ff05fa02fae62f
01250016df0716de
0c1cfdeb08aed2db
27070afff01037fd
ee0beef01fdfbe12
ffec3548d3252cfa
d8e90fd3e8061ff1
390ff825f32e2114
d71afbd2ffd02b3a
262e4be22e01e3cc
2c1806fbfdf0280b
040c0afa33ed3f1e
b0fdf0e314e0010f
ff2ceb2fe8f42302
ebf6f82b1addd30c
16e82e0d1e0cf4da
e6fe05fa02fae32e
120d091515c41438
f30b10c5ecc20720
f614e91923ee02f5
dafccef8f204e018
2ee2df32f4261603
10d8f0dd0ffb020d
ff07e63cd81e07d9
c7cb07c50ee7deeb
fee7dde7df181911
eb0ff5edededf829
06f3041fea1a2511
cadfc319cd05e6f8
182e11f7ff0604ec
e6f3cfda1fdce81c
30ed2efae94c3eb9
fc27c83331c20613
110e081518c51139
f20a13c6efc10520
f514e81723ef03f5
dafacef5f203de17
083a1c28ee2126c0
d835c8d52ffadc04
0bf9dbfd022844f2
12e328e01f020d25
fed7df2a214a3f00
a329ecd5de27e01a
0c3d120cf323260b
f5fa07f30dd7d717
33350e0908131e0b
071bc8f617ec0602
3b111b32d923fedb
eaf5eddff8d72723
e8ef0c0cd508eb1a
fcead21505f500e7
1cf8e2e308f2070e
dee3eefacff1f00e
053b1a2aec202ac3
d533cbd22ffddb02
0bf9dcfb002845f5
14e42ae21f030b26
14fb1609d7301333
151ffc24e115d71c
1811252b03f4f0aa
f6bdf3e530eadace
1cff05fa1cfad406
dad6e70407d9341e
43fde713f93609cc
040116e41fe6c512
00e710f0cf1130b0
e90d16fbf8da03ee
0e28fc3b030620fb
dff5f0b600dae8eb
36131c052ce12ed9
f622f0d6fdc5c8f1
15220628f0020d1c
fe0addf61bd7e3ff
14fd160ad52e1133
1320fa23e013d61a
1712222d04f4f4a9
fabdf5e432edddcc
161501e201f306f9
e710dfc5f4eef60d
4c391606e34907d6
f506cef5f9c0de13
0052eb2ed32ce726
f720d0f813f0f81b
e1f022f909f016f1
07d803ed0bc8cffb
21fcd4e7ecf81c2c
e6f203fa0f28fcfc
0bc10017dc29fbed
cbe9fcd317e9eaf3
180608fd041b52f3
fe0ce2caf9d6b04c
2619e73e18d0fbe7
e800ffe2f1dd09ed
151603e302f306fa
e60ee2c3f5eef50d
170df122070235cd
0d28e32214c5060d
15490537b5320b14
bc0511edfeec19f4
11ed2428042229ef
164b0fd915dbe7fa
26281e37ed121619
01fc07d7fae5fa02
14100521083222b5
11ffd0dc01fb211e
15d2f8f1e2f011f2
e0d5170f0901c522
4f341fdeddfd081e
fadcedf3dff4bef2
25131eeb171f140a
05e71dbd0511f3fe
170eef21070338d0
0b29e12017c6060d
35e41523f4280fdd
0b03ebebe80f18e9
4628dcfbed2b3dea
0ad3162604e4e81b
17ff2a1c002503f7
f0fbf6c6f6cfe00a
26e72116e52c2ceb
e20a38043307f714
e5eb0b26151439fa
170ff4da0bdcddf6
0e00511d26fa270e
e6d0e1ebfbe3ea1a
f722e513bd193f1e
feebe00f00edf224
2303fa18df1bc219
b8c828d3134512ff
36e71324f12811de
0b04eceae70e19eb
442cdcf9ea2a3eed
0cd4142705e4e71a
16fdc01af4f34eeb
071303d90012ebe0
0f0110171afd18f3
a8e7efe2ecb3082c
eb0a0e09d212f1f3
f5d2f3d223d3f4eb
202f1100e8ff1f05
d7f1faf018b2e3ea
3ff63401e02fefe6
01f4fe350330ec26
fe1c081e0ef618f3
fb0effcd22ec16ee
220715c9e7202ce7
09ec09bcefbffc23
16310307060b2b33
013501ac0b08c90e
17febf16f4f24eef
061305d9ff12eddf
0f020f171afe18f4
aae2f0e1f0b2062c
f716f91ec7ed1c19
e60f06f71cf4f3fe
f1271dfaeff9ecf1
a8ed01b7fee9ebff
1b1a1ef1c4f3ee0a
050b0b1d39d8ec11
15fa1810fb1d3701
3512cf00efbdfe16
e5f30f45250b4fb2
bf0b00cdefeef7cc
341ae9e3162325f1
13dd10cb06f3f0ee
371ffb20fff129f1
c3f813e638ecf237
021b0f022a2d00f1
efeffdd518e2e3d4
f615f81dc8ea1b1a
e50d06f81df6f4fd
ef271dfceff8edf0
a9e805b700e9ebfe
33351b24ff4404f7
f2061cef1ef5dbe8
ff01011212ee2607
e00e5b1a2bc6ff1e
1a1ed8ff12031525
16b90af42d1be62c
d301141a22083b1b
d7f2c1dc05f41514
150b3740df310706
d7f8fed71210e2f5
02f907f11705fff1
d6d8f0fd311717eb
34060c2deb1450e3
c50ae4ddedc6ee27
e7d50a21ca3610f1
09de0cf801f1ddfb
30371925fb4405f8
f1051df11ff7dce6
ff01001213ef2609
e00d591f2ec9fe1e
1aebfd1818162518
09d0f5ff300ad7e4
3710c005d60c111c
c3c50ea91abddd17
1502cd03a20b0904
00e5f017d304f5f9
16d8ee25f62aeae9
faebdde124f0f71d
06f730f5cf12fdf2
13d617ebfa10d6d1
04f32b5f262d3bf7
f60dfee4edfad40c
08161c15d2edf607
e700e900f9c1093e
1a19f5fa10141dd7
e4dfe4eb0302d2ec
1cecfb181717231a
0cd0f5fe2f0cd8e2
3613c002d60a0f1d
c7c113aa1dbfdc15
29283e13dc0624f2
12ee1b0016fdde37
0ceff8133d16e606
e911f8ef0ed6120c
1a0b2342d9180cf0
f9eb0207fd02aded
06331528c1f711bc
deeff711eddbf50e
541e2b0ac91d1b4d
d1c9e9d2ef06ddf4
1a21fa0e0d15effa
f0ddfcf112f5c4ea
fce0b030e02bf93c
1327f8edf8fbf530
f8f8dafeea061306
0df115d622e8c800
272a3d16dc0425f4
13ef1b0116fedb35
0df0f7123c19e505
e810f9ee10d7110d
2a16ea05ed243302
0eb5f104dae60e01
38f53324f217f90c
f30b1801ebf4efbc
0defdb48071304d9
ddf2250325a4f306
0c0b1be9f70d02fd
d91606f4053ef71a
0d0537f5e4043cda
f4ee32d337ebf703
2d22e741e112200d
f4d012e82c12f71d
f1f1e543111b3304
fcb8e4d6f5e9ebd6
d9e22806e6f818e5
ece1d4fc30eccaef
2818ea04eb233304
12b6f103dbe40e02
39f83127f016f80c
f20a1802ecf3f3bb
fd02dc34eff7080d
24ebe9f8e7e7d93b
262607efd224e731
c9f9e8e618dde014
472f011ccc392deb
bc24e0d1ef03dcf7
f413f1ee04bd2217
d908eddf2df4bdf0
121c351a0d1d13f3
eaf10de20ae90130
0f3dec150b4c5629
0701f0ee3de007f4
fe19ea0fd8d1f2dd
011724fe05fafcfb
f307ed080227db0a
0ee10dcc0704d1ee
fd02da32f0f6080d
25edeaf7e9e6d639
242808efd022e530
c9f6e9e51adedf13
0141df25ff13f9ec
fcee04cdf2040f0d
0220c8e7d0fe3011
01ffe9e2fbe6c917
2cfef30cb6c12206
ed06260923f0e7f6
10f5ec26d5f41930
f1c500f4f10ff0e8
ca163b2fd22a1306
f6fdbfedfbedfcf9
2f2cdbfb0209040e
ebc123f1f6e9ec3d
1ffb1d65f06341eb
f9fcf7021cf90d1f
23f3fb0ef51a1d0a
e019d5feffd9e5da
fe41dd23fe13fbeb
fdee07cdf2040e0d
0020cae4d0fc2f14
01ffebe0fce6c814
ff2f262beb2df7ff
f2c7fad0f6fcc935
05ee2419c7362e42
e8df1efafae2e7c0
00ffe71ae8ee11fe
f6e70804f4f9fd0a
f746ca31cef31238
e9dffcd20111dbf6
100cd524ee15fae2
f0fcf811efc9e711
56f80c30ac3e22f1
f2f224def3eeee21
084a1def0df0fae2
e9140df63316f6fd
08d9290d05e40310
151bf70c17ddc0fa
fd2f242de92bf7ff
f5c7fdd0f6fcc632
06ee231bc4332b44
eadd1efbfce2eabf
17112b04c55e140b
b4e8ffe822f1e5f9
0128ee0912283005
05e6f0e4200be8e4
eae71034dd09f8e9
dcc4f3070ef2f20e
f8e2c5e3c8124117
06d500cf0c05e114
2b27101e17f10bda
d81afa1deb080f05
17f2e931fbf42e16
e4b7fd0a0a0b10e4
c82cde31ffe2e40f
e8002bd2090abc1f
fcfb1634ef42fc38
f30204f22acdd013
16122b06c05b130c
b6e400e823f3e5f8
fe28ed080f293008
07e6f2e3200ceae3
3a03f3f5290e130e
0ece0f0812e62dd4
112ef331fbcf3ee3
0333e5fa29e9f3e9
07fc0120f01927fd
06f3fbfe2ada002a
23351c41e8e30ed6
eee7f4d6ffeeeffc
05041e24171defd7
d108ecc604d5e3bf
ff0be52801ed0a1a
e0dc170c2cdde905
0829eaf4ee12fdeb
02fa1510460ef0cd
082afae6b3304311
12f92bb0ed10abfe
3a06f4f52810120f
11cf0f0813e72fd6
0e2ff130fdce40e6
0033e5f82aebf4e9
1416f205ff1efa34
f5f1e1ab13dbf50a
112b2d0bf2e53416
0ccce0d7e7240d02
271dee22fd09f514
07e72b053d14fdf5
f507f3ef2af215ed
3decfb150fd5e410
1af5ce5ce326320f
ee03ebfe05f323ed
3016cefac90a462f
0008e6fc2606acfe
0606e42bbe04f0e5
f5f505eb0f0cd70c
323a1b29e72c3bf9
e802290407bf0813
1317f204fd1ef733
f6f0e5a915dcf409
0f2c2d0df3e43319
0fcde3d5e5230d03
1c2be0e5ff1c1ff3
fb02eee7e8c9ea3e
28092307d3ed0afd
f7de3cf5d5dcdbcd
490ac727fdf6e807
04f6f7f308d1f3ef
fefb05e8fbfc22f8
26f4e80102eee8e2
f90f07fcea0e181c
e7c100db5903e3e0
0deae845cfd3d8f7
e5eb0ffa2dd9d2ea
241e0923e6ffe2e6
0af628df053fdd2f
de1d123fd3333421
fddef8d609ecc5d8
1a2ce1e3fe1c1ff4
fa01efe6ebc8e63c
270b2309d4ea0afd
f9de3df9d7daddcb
fe16220eebf912f8
2c1314f023e9ccdd
311a04f5ceef5106
11c5e4ed1eff02ee
29321513ef3af61c
08fb4ae0cc08d027
05deef2829fb0b11
24fb1df430d7e9ff
e513e8fe0526271a
cee6eae2f8edd803
120df2040c111d1d
00bd0ff22831f80e
1500e61ff015d12b
dfdbe31412f8fe45
2515ea39b3320a11
e1fb02c14128eef1
fc162110ecf813f9
2b1514f124ebcedb
301c04f6cfec500a
14c6e5ec1e0103ee
19e412123b2726e8
dc0333160d2cf011
f2010137de240bef
240a0deb38fdfedc
0ff421f6cff12222
e0ecfcf62eb0c802
0117f1e513f6f50f
dbfbc4d4210fd9d7
1625de2f04f2fb14
fdc31fff18cff3fa
fa55ccf7e9c80015
ffd302e9faecc9f8
c21c0827f0082c07
dafb08b743eadb01
1601c00feaf800e9
ebd1e6df09d90ff3
1ae51113392b28ea
dc0132190b2cef10
f100fe37dc220cf0
230c0eeb390000dc
0623ee18bcd3390f
f4f813fc1308dd11
0c0edff7f1f73b09
16f0f8f0d6da0b07
db35f205ee321cee
fd122a1518f700ce
0b22d331cde60206
2915e2e20ef8eb19
f41b11f2ea05e02b
0121f2f62b05dfe0
2b25d618f50f161d
f1c504ce0a0303f8
101b064cff3f1afe
e0b50cbaea2ff825
33ffd7d8c920fcf9
ddfdc3de1bd1beca
0423ed17bfcf3812
f4f814fd1209dc0f
0b0fdff5f1f63a0c
16f2f9f0d8d80b08
0125df3bed301512
c9e944ee482209cc
fa0dd60d0bf5f708
27e628d80d0cf5dd
121318f3da1bec1b
f90016e949fdeae0
fa342c15fd252918
ffe708fae113e20b
1adb521005f22219
f10405d00efbda13
e34ce027d514fa12
f703eae403f9dfe6
3a1cda2ab6e90a16
e8002003f4bcee45
e8142deaf4142df5
01d72c0a0c0cd11c
0025dc39ea2f1413
cbe644f247260ccc
fa0dd60a0bf5f607
29e82adb0c0cf7dd
fa26f3fcf20423ea
00c8d7e1171ffc1b
fe15ea3cd108030b
e1d2dcfff81bddd8
f62ad70e0b2eca1c
37d2fcf13315df0f
ed1fe823ca000dee
1500f9e2dce3e006
101017e9b2ef23eb
fb1322e321eb0ee5
1915e1f6f42cd655
ecf021f70329d9e1
11e21e08e419202e
ecd0fdaf10fef604
1a0cecff01202e05
cc1455ef14e9acff
f826f3fbf20324ec
02c8d9df1521fa1b
fd15e73ad106020b
e4d1dcfdf71bdfd6
02f3c21f10ee3cf6
0eac23202c0ae5dc
251a1bedcfed35f1
e60412fd2a03d402
0536f124bc010b08
10f916d6eeffd9ee
16e21126dbf2130c
e00cd9e7f7f816d2
0122d403c4050ebc
e0dcf007151bebe5
0705d107f904f9f6
05c614e8ece514e9
fcf0f9362f650c3e
04d522d3fe10f6d7
d81121fcb2fd2006
01df04d924d50607
03f3c11c11ef3cf9
13ac22212b0ce7da
241c1cefd0eb36f4
e60313fe2a05d4ff
0208b748e5e61303
ebf33ff12f24d8e2
f3f6181e2af711e4
0cd607fc1cf2e401
17f8f5fee80a0e3c
c0eb05152800ccf4
af2511f6f926e400
06fcf8eb3e19ddc2
d70cc936be11e41a
f1ebfbf01ac8ed08
090ff51ecf020805
f7b00cdd1a33d427
2520121dcdeef609
0fcf19fffeebfff8
fe180c09131d3f19
cc0a0904c5d2fcea
0208b444e6e41204
ebf140f42d26dadf
f4f5171f2af912e5
0fd707fc1df3e4ff
29082615ff211ed6
120d0c133d06cffe
2e3127f2bc130a00
17d1f9153d2104df
effecd3b001225fd
00c1ed13f7e6d5ec
2e19bf4fcdfa0928
010d21dddc05e4e3
0bfac8faf60f0741
1714faec0c14ee07
0df0180eef22f121
e8cc0be711edfdd2
082dd40ff8222616
f91208fb2c30e314
cc31d33bf8db1bee
0eb108f112f72905
290a2517fd2120d8
120d0b143c0acffb
2c3428f4bb0f0a00
1ad2f8153b2406df
1e28f003fce31ff1
0dcc15d230dbe2d7
070c03f4b515ec13
f0040bff44f4dadb
ea3aed40c7d22ff2
063ce3dfda1bfffb
07431c08d9ff0f1d
06db09d4e6e3bade
180bfaf7f9f3221e
0ae72ad107f8f5de
2213e314df46e9f5
f7e427051be5cfd1
c9f728111f0b09f4
07ca041008defc0b
26fabc02e2d5f0e1
0cfb2ef1183714e5
1c2aef02fde320f2
10cc17d432dee4d5
070c04f4b411eb12
ef030b0045f8dcd9
fd25cf0812d2131e
25f820101ffaedf5
e6f80b10fc052306
03db22300bd5f2f4
f728dbf8b8102416
18d32be41ef6e0ef
2348231d021916f4
e6e6e21030f503da
19f7d31bf7eaf106
f10013f5bb17ece0
04e8e05fcd1504e0
f2f1ec1d4e25fabc
f30c2208f6e618f8
eeeb0dd42feb31fe
270f113ffd03272c
28d047da1ff4d10e
fb24cf0615d3111f
26fa1f121ffbeef4
e6f70a11fc052308
05db20320dd6f2f3
ff1d00e3efe314c0
06ec08dc2bd8dfed
f7faf20dd2f7e435
2c1ffce528070fc9
ee1e020c04280a01
fbe00ae829d9e8d6
0af80c20c807031c
0ae107f5d4101cec
1b2fec3f9b011cf4
23f70ed6ec08dde7
3522f2eae8fb2916
0cec270214380af6
f210f5e90f12ea21
dbb1dee7f3ee0ce3
2610b8ffe5e242f0
14ed4de310fda209
fd1d01e3f1e218c1
07ec0add2ddae0eb
f7f9f10cd2f5e133
2a22fde5270912ca
f52e2a21defd0606
01360bf224faf7dd
ecfcef13f5fc33e5
33d42dd307e6f02b
0af2dddef5f50303
bbc335ed1011ece1
1907b8dbc1fdfe43
f5dff9fd4ff8141d
00ebf1362bed1840
0bf412ecf2eef5e0
e8310508ec04123a
fcc0f9c218fffefb
1a0f1c0bdf061719
0fe11ee54e171af8
1d3ef20b04fc1b2b
39fb161af1fbbe20
f32e2823dffb0506
fe360cf224fcf9dd
edfaee12f5fb34e8
35d72fd609e7ee2a
fbfedffbd3040319
e80513d30201b90b
e72a1723ae01191b
19f836f3fdd308e5
341fc6f3d7132b07
e7d1f413eb11ddf2
052112b9f4f4fd15
05f909efdb1df5ef
e9f20711d519fa5b
e3ef350b0e28fcea
d122f618f318fb19
e7ef2cea5021ea18
06dfe73dc6f2dce9
12f0f8c2ebe4dbfd
fd1ef0150be621f7
2c9904ed220007d7
fcfedff9d202021a
e80416d40201b807
e5291524aefd181c
19f937f600d30ae5
1c48d419e4f4fc42
fdc011f7fd04efdb
08e90edae0e65e29
11f521d239f910f1
09f8f0e9ed28fdf0
f5ea1aee50f3deee
ca35e438060518ea
1003e2f70af5e3d9
14e2da12d4f25943
23df231a100009e9
f525df32fbdf46f8
0511de10100e0400
0e14ef0b1fdce932
fddf31040d0738fb
0b13ee1ce21fe9fe
0cd0f6d817020b35
184ad317e5f3f941
00c012f8fd04f1da
09e910dae1e45b2e
11f623d439fc11f2
001adf00f724363c
e4d00cccfa1dced7
c93fedf5c006df10
f2cb18150aeae302
fe2a0227f3ff1818
f90d0cf41c12d9ef
1a04e915e10c0afc
f7dc11fb28fadc09
fe2bec16b9021be7
5ff118f60c3419ef
efe3dc03b34fc50e
001bf4f6223a1fb9
170ceff82cfc4324
e1ee1ee61205e506
03fb08281eff051a
19d51d0a01311b06
ff1adffff523323f
e6cf0eccf81dd0d4
c63ceef4bf02df0e
f5ca17170bebe300
