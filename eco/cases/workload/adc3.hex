10d7fceef51c4ef5
f134a60adc140c01
04f8f3050306b52a
15dade23e12ee111
23d00fda3303c406
362f0b29c6060b0c
e6b027f4f406c9e7
1128111aebfc0bff
13220b003207d02d
d91bcc1300fa0aff
21f221fb270604da
0905fd12fa23f128
fd0b11000b1925dc
092a0fcd0ff30348
09f228db1211bbdb
fcead3f300e24929
ff0af116fdf6eb0c
30fedb0dd914dd28
14cd08dc0c1de2eb
1339d42ab6031907
ffa62ed1dd1cc7ee
0326e908d3daf1e8
0def12d417badafd
d5ee0714ff2811fa
0fefd3111d2901e7
d834f5e9f3edd215
f2ef0fe526ffec05
e5e20c3be7d8e93e
1303490af6ffebff
22130df8cb321434
e5c41ef71d03f5f3
fdead3f200e2482a
ff0af115fdf6eb0c
30ffdb0cd813dc27
15cd09dc0b1de3eb
150fe10d1408fd1d
08f7f91631fbf2f1
dd21ed0ba4140517
fdc72dff30f412aa
d0ea0215cdef16ec
4a171a14e610eef5
ed2015fcf9fff11e
10ce1de31902bcf7
2f10cf0ddcc70816
d8d831d8241cd7c7
190fe51430031ce0
f5d0faec57d712fb
10def8e60bfe1d22
e7db1deb0e28f5e4
e51bf73a0e24ded0
fedee8de06fecbf5
1510e10c1408fd1d
09f7f81531fcf2f1
dd21ed0ba3130517
fec72dff30f513aa
2ffbb30cc0c91de9
24060dce1451fada
033cf004310aec10
f4fee4f83efaeef1
ca1cc71bb2eef823
e2d3ecdb29fc04da
e32bbffef00f4635
ccf6d000e60fe1e4
f7fdfa2e130e0d1a
3adee9ef05faf811
f4f7ec0be81f2706
12f226051ac10fe6
0f25d80de7f7da00
de031cd40cedee11
090efbe7daf61b14
19b80f1f1013e1ec
2ffcb30bc1c81eea
24070ece1352fada
023cf004310aec10
f4fee4f73efbeff1
bc380c37fbd7f521
c7e20afb11dab7e1
f6defc06c6f622d2
ebdf24f41510d00f
f11cfcf6ce0f1131
c6fa20f7e51cdbe9
2421e212eaf9fe3b
13d4f2cf55d4e810
cf10d6ffc0eaf424
2ef555d80000d8c0
fd270f25c535d5f7
070a0c000afe26e8
2a0c040c0afd06f0
1ae6220fda14e7fa
e608f6fb08f4140f
f3dd0a08191f0ee6
bb370c37fcd7f421
c8e10bfb12dab7e0
f6defc05c6f523d2
ebdf24f41510d00e
f739fa4d13f02831
06f821f407d0e224
3debf7071ed70309
13eb11f60b0dffd7
b713c4e6dfcd082e
061b28d909e80d0b
fa0af3f7eb0c10df
fbde101a4c0600c0
e41ad71bcfef2113
10e1da235a16daff
11f91520ec1c28e3
06e706e2e60dffd9
09291f2605fb1811
10c7380513ec12cb
0533bd1cfc061537
d5f8f9fb49001712
f639f94d13f02832
06f821f508d0e123
3eecf7061ed80309
14eb11f70b0dffd7
0de0fb25ec010a25
d50829fc39ef17e6
f043f201e9ef1749
0423de2f2cfdf2fc
082cf70b0d29d62a
f71030c52e1ae4da
e912d90d3e07f4e7
02d929e207d7ed00
ea31c70116e90c26
e5d3f2f5072c10ec
1407f001d512111a
ffefc8f213ffdd0a
a914ee31dbf31df2
17b246fb5818cee8
1b1cf418e1131cfa
12f4020b0531e205
0de1fa25ec010926
d50829fd39ef17e6
ef42f201eaef1649
0324dd2f2cfef2fb
fc07da11f50e144c
0acb0eb1f606e90c
f8e81508fa191726
1dfc01d81cded7be
fd3c1326ccf5ec30
0cc000f622fcf3fb
ede21f14e6103d34
f30c22070a07d718
f424f813f5cd050a
e30419be2310f4eb
fe1fbae3d301df01
e5f431e7e9e9d90b
e139d5dacc020321
0ffbcef710ed0be2
ed11d4ecdde112d6
d3c93e2702402416
fc07da11f50e134c
0acc0fb1f606e90c
f9e81508fa191726
1efc02d81cdfd8bd
0b08f6faf0d90a35
09e927d9281831f7
fcfdf61ebadf11d9
e4c91ae20f1cc4f7
15142430c03b0c2d
04fb22e63f17d6e3
0623ab04153bf92b
23072fecf215e802
f613f440d725ee27
f5132301eff6f3f7
f23b06dbd2de3bfc
19e62301fdf4f322
1d0e0dd7e5daec2f
ef00fb140813f21a
c80f0030f823171f
14b1fc04f403fbc3
0b08f6faf1d90936
09e927da281931f8
fcfdf61ebbde12d9
e5c81ae30f1cc4f6
e51f17d5e438f206
21cf11c5e3f903fe
2013e213ead00610
eb020cec0bede9d5
dd3fdd08daf41923
36e918c03d03d6fc
fa28ec20f8c82e08
131f1800e4f9e4e5
e216ee2a15db1737
ece91406063e1efe
1918c6d8c0f9032c
00eadc1328e31014
2413e41dc10e1921
ffe0e1f417d70631
0a06ee4a0218053c
fe093c392d1cdbfa
e51f18d6e338f206
21d012c5e3f903fe
2013e213ebd00611
eb010cec0bedead5
1222071cef120a27
2d0626ea0fe0c8fb
fde5d6070d1310be
3910f4fafa0cd0d5
0a0af624dae32315
1809201d240a20e9
1514d33ccd1b3b2f
1ba10708fd3134f3
4311f90320070e10
fbdcf40d3511cc0c
cf31efe2f2f5292a
10c301ff1cf0ffe4
2e0bec0ae300ba03
fedcf8ce220b32e5
ee1dd512dbf23202
f40a35e21f18f2d6
1122071cee110927
2d0726ea10e0c8fa
fee5d6070d1311bf
3911f5fafa0cd0d5
de221839c1100429
14d211053d01fbd1
2839f93df8ddfef4
05e609154012e6fc
daf9fa23c621ea38
f1113441d1f9d9fa
06130c0aebd9fafc
ede708ffe50aeaf7
f420d2fb10e409ff
f9e80f07f506f13a
12f5ec02dd390e35
49d30b0435fc02f8
db161809ef1eea3b
f6ff49d6440fc2e3
191fd00c13cc1903
ecfb17bd0103e7db
dd21173ac10f0329
15d211063d02fcd1
2839f83df8dcfef4
05e609154013e6fc
ee0af83dcec9ebf9
1e24090612132007
f422062cf3030911
21d514ed23e0d1fa
1c230e07eaee104b
0108381137040408
fb22bbf9ecee0236
fa1905e4e62a0fec
0334e2defeef1017
def53af92cf1f3c2
f0cc0dd002fc1c07
39bcf5fc1c06d036
2d38cf25f809572f
02bb22cc01de26e3
1916f417dafc1b0b
1defe1ee17e2f9fd
ee0af73dcfc9ebf8
1e24090612142008
f322052cf3030911
22d614ed23e1d1f9
fb50d7373fdeff08
05fa04e5d223fbd2
f019d604dee7ed1b
caf40aee15d6c90b
f936c108e9fbde03
dfdaf4b931111af7
cdfced12ef290ae6
0bdeec0c1d09e004
fa0b1b02caf64cfa
f4e6ece9091322de
e1ffd90106f2f73d
2a0129163a13c2ca
0516de05ea2efa28
15ca2c03420db804
f3d7fff4f4ef0310
d7f214fa31eb02e2
fa50d63640dfff08
05fa04e5d122fcd2
ef19d603dee6ed1b
caf30aee16d6c80b
e7f6eb10f61cfb1d
27ed13f7100402e0
0015d946f707fe3f
face091b0317f9e9
ed0af849c018f530
010d091325f30ee6
1ad0fa2bd0df29f6
02c9eef95cfef5c7
f503bfe4030d110c
29e34cd9e62fa625
011012eaf5f20eea
eed613f6faf20024
f753ddebe62f2e54
efe2f3190c3503da
10110220edf2ea09
06e818e6111ded22
e8f6eb10f61cfa1d
28ee13f7100403e0
0015d846f707fd3f
fbce081c0317f9e9
f70ee92ce1eae9ea
20af22cafce8e2f2
18e1da02f6080323
e3f9e5b71adefcec
0713f3e809e12115
0f0534e40adef1e2
0527dedbf6ff1305
f8d6dffd00121eee
20fceeeecdc71d53
15dd110f2bfb2614
ec2bea14d7ceff2f
e6b034d20e14ebed
e61fda2adceffe18
2b051a4518e0a9ed
fe1f0f01f40d43f4
2231f5e1220520ff
f60de92ce2eae9ea
21af23cafce8e2f1
19e1da02f6070323
e3f8e6b71adefcec
c41ffb14db141bf4
0cde23de0afaeec9
e517061dfff7e230
ccd4240010f5eed9
0a0afb10d7de1b20
dbebe8e80d001c04
d2f602e1f5f62a08
e805d5f12e45150d
183ffb1ef60c077d
190b43e20a15f403
fe1acb16d40b3feb
09ab21f91f1ed927
24e0b724f607010f
2b083bfd10fff9f1
d624eeddee32062c
f5ede1150e130907
c31efa14db131bf4
0dde23de0afaefc9
e516051dfff7e12f
ccd3240110f5eed9
1128e812f6d5061b
f3f920d0330f1bcb
0239f3f7b7f4eb0d
eff8110fdd09fbef
00310073fbe94400
24c423df1458ead9
fdfc0b07f2020fda
05ed27151ef52ef1
0004f1f411331a00
12000b4a2ce7edca
11082529f0f30d04
ea0318122acaeed3
e513d018db0b5738
0dee1af00512281b
def8da03f1f7f20e
1ecd0aec1101d1f4
1128e811f6d5061b
f3f820d0330f1ccc
0139f3f7b8f3ea0d
eff8110fdd08fbef
fa0ff9eeedeb173d
02c373ff2ff90b03
0014c21ce9fae614
00e818dae4d6dce9
1b02d131c5fef637
15bffe0b0b1e00d3
de10edf808e10ee4
e206e4fe0028fd33
f905cd26ff020305
f6ec01f5ceefe8c7
2e26f1f1b9f12415
320dddd901d3d8eb
fb1be607f9f1d2f8
2b020d1027f4ddd4
f313241b96f52e27
0bdf07fc1c1ff80d
fa0ff9eeedeb163d
03c373012ffa0b03
0014c21be9fae613
00e818dae4d6dce9
07f8ef11e2f8f3ef
30d01bf22dfff5d4
13040613e6093003
2608fcdf340ad7d8
000b000af51cd226
111f12d71fd1f8be
08f5e2e3f7e82cfa
1af4fd03f4da03ec
0a53fb18e2d3f4ec
ff0150d620032be7
fc06f407ccd4271e
18d017bef142ec0c
ef2cdf0b28f30206
02ce0032e2e1dacb
e048fc08b6fd0df4
b0fa32231e10e5e3
07f8ef11e2f7f3ee
31d11bf32d00f6d4
13050613e6093004
2609fddf340bd8d8
d053e8f9d2ee30eb
e81e58092804e006
0123e21d0919290b
220c0a1606f3ec0f
e827cb14ab09125b
00f505f220e609df
102c0f1a1507e027
20fbeaf2f314fa13
08e715fcc12304c2
05f2fcfef033dcc0
2136f7fed7021426
3bf11adbfb1a2405
302fd903f5d8ee1c
05ff12cc0618fbbd
f3e9e31fd4f4021e
fbbd150d0c05def2
ce52e8f8d2ed30eb
e71e580a2804e005
0123e21d0919290b
220c091606f3ec0f
daf1fbf8d20beef0
2bd50ffeeaec18e7
ef1efc130013131d
2c07ec08f72007d0
0218e069f9be0ef7
de8e060e4afad0db
fafab721d50fe01f
fde918f01442df10
020fe00ff90315d7
e20b221625ef00f8
f4efd900a1240646
f3f60a0b3511d0eb
fa1f080221ea082b
f0e31efbf707fbd1
e3080ef500e4f407
f7c91cd20fe8c5fa
daf1fbf8d20aeeef
2cd50ffeeaeb18e7
ef1efc13ff13131e
2c07ec08f71f08d1
220ada1103160204
e6020b0807ede2ed
20f9f429d9d62dfa
1fe44717e729fa07
de2ee8dfd4e40f1e
1fe302c2fae7f6e0
f70a27cdfbe00422
00ef04040920d8ec
ff1b290cc813d40f
0de015da1f231bf3
fa28fffb06f6f6ed
00d0400ffbd7dee4
d0fdc516b22e0c33
e4c01bbe044d0700
e1f6cf30baf7fe3e
0406f30218d3c7f0
220ada1002160204
e6020b0807ede3ed
21f9f329d9d52dfb
1fe54718e729fa07
0809f1c5f5f8012f
f8e118220bfc09f0
d330f644ee2cebdc
1ae42cd3ed48ccc3
030ef045dbf80f1e
e5ed19f9fa05221e
e40e0423fff50f0e
ee03ddee0af2fac5
d510f527be25f0f6
dcca111621edf0e0
f602f50ce30f3cd6
13f002f81bfcf2e0
f133e0e612bf2404
20de2017370408df
0ff3a815a9b90437
f3fe04fbedf2e0e6
0809f2c5f5f8002f
f8e117220bfc09f0
d22ff544ed2cecdc
1be52dd4ec48cdc2
e50fc344ba2debf9
0807f8f331d2f0d1
f422e00d1adf3912
f7e92a1a3202f2ed
f037c30e02fa17fc
f1f00103ec1902d5
0f32c425ce1b10fb
09c5feea5b2fd4d0
f914cf1af9f2ef1b
1e3322f014171ff4
1b1c1d1af0c2eaea
f9d8f0e7e711e5ed
c3e9060bde0d0515
14a8f72cdcfdf1e8
17ebf4cbe9edf811
01050bee16ead3dd
e50ec243b92cebf9
0807f8f331d3f1d1
f422e00d1adf3813
f7e9291a3203f2ed
172af8dfe921e0ff
22f24409340b17d0
002e2504effa3d0f
ebdeed072c17fd03
1f0d063efdca0df5
11fe210c07eff0ea
f1efef40f8cd1619
f7f453f530ebeaf4
c7dfe404df06eb18
3b19ce00e819f5f8
f7fddb2c0b1e3b10
08c416231b2df6d3
0751e6f4e0160e3a
f7c53dd52013f7f2
f8d9f0271607de0a
f8b5080533fee3f6
172af8dfe821e0ff
22f3430a340c18d0
ff2e2505eff93d10
ecdded072c18fd03
dee5daefee14171a
d206eae72b113103
fd1f1ddfeed9160e
e7f4262ffbc3f524
0351d42fdef52214
11e46dec4a130405
e51aff280af60f24
20f921ca3010f6fa
fc3bfd20f5fa161d
101d05ef181bd0c3
e206fd19f9eafc37
e7df21d51bf2e300
ee0423faf0f0fbc7
00ee4f01002811e8
150afff0fe0bf649
26bffa1c0ceee0cc
dee5daeeee14161b
d205ebe72b123104
fd1f1de0eed8160f
e7f4262ffcc3f524
0f1ee3f7a8371e19
32fd1d02280ee7f5
fdf6e1e8dbe90505
f4023ce2161703fd
1e64f7500ef2511f
05b925e0310412e0
19fd0e05f60129f6
fd0503ea042deaf7
b128dafee2263dfa
ef0cedf600043acd
d2fcef0435f70736
2c01e2f42a00f6fa
f505eae9dac9f043
f3db29f518f20fe3
312bd10308fffdf6
1be7fffb0a131001
0e1ee3f6a7361d19
32fe1d03280ee7f5
fdf6e1e8dbe90505
f4023ce3161703fd
181c14fdd5042be2
02191ce93cf4f8c9
28f1c316b43bf23d
1fb6303de608f4ea
d502f930e904d813
f00be0f501fcd7e6
ed07f504e003023f
2e15ecde131c0505
e33215d1e908fb0a
01c33ece2bf8f8e5
ef0ee50fcbe406f8
01c1f3f41720e6d9
0620d0edf8fc260e
e1e114e0f24810e4
d9eabe0e18ff11e9
fbce1aeee91fdfff
181c14fdd5042be3
01191dea3df5f9c9
28f2c315b33af13d
20b62f3ee608f4ea
f808d217dc28f6fd
09ea01e508e512d5
d04111ebc5ffe91a
07f03d174101f0dd
141512f1fae93410
17d6eae01e23b72f
faf4f7f21720fe1e
0ef82a0c1d1fd70d
e31bba0af4d5f73d
dcce1aeae823eefe
0c3ff32be3070421
f9f1e40c0df4e9f3
e221ed44f0cdc702
ee4b2fc62715d9dc
001fedf02c091729
18fc201444fa15e7
f808d216dc28f6fd
09ea01e508e512d5
cf4112ecc6fee919
07f03c184102f0dc
e93f02e6dff1f1dd
f5ea4bea241fdc01
cf3bf3290cea1613
ecee30ed17c810fb
09e2d6fe05e9d9ff
20f31a1d30d1d7fc
e91807fafce70625
feed1e13e6f107f7
21310318c4ec0204
e50cca1330101803
ef07c801e5d02b2c
fb0226ea0e16ecd7
fc1df72d2bcdff30
40f5ddc41a00f8bd
10dfdaf2d5023b1a
16b01be328d3f5da
e83f03e6dff0f1dd
f6ea4ceb231fdc00
ce3af2290dea1613
ecee30ed18c810fb
f4d1eae80618071a
32be15fb0512d802
fc4dd730f9262534
efcf1dea301308cf
121bdd23ad03e732
f8b3f9140d14f026
09f013dad2fe0128
0d1a1cda2015faf4
d7d0fee3e906edc6
d2dc04f92e0bd2c9
e914df2bf50410f0
22e202f6ee16e4f3
d8f2eb06f9d4e225
0bfd0e14f2fd29cc
2424bf2fd6ce2423
10d20bf1f6f0dd06
f5d1eae80618061a
33bf15fb0512d801
fb4dd62ff8262434
f0cf1deb2f1308d0
14e5f40c05c1397f
fcd9190a1024f407
02d8030cf904041e
dfddf8f8fd15f3e1
dd2cf5ebd5ffcf34
300006e93621cd11
e41bd508e821fc07
ef000a2f122725e3
d147fd23f1edfe30
edd6f1e3fbe60d0a
1320d0eeeae30f05
2e044ef116fccef5
eb00d11ce7250e08
11c12df21fdf0d12
0506d71efc2e25f5
f8e6d9e72e38f9f6
15e5f40c06c1377f
fdd9190a1024f307
02d8030df904031e
dfdcf8f8fd15f3e1
df1be418ff031b23
11022103f71b02df
c44abe0d050f1ef6
dbc711c43a1c00f8
2b04eafb01e60f20
f9ec26080a32f8fd
1034f9ebe724075a
fe26071bfce0ed13
250b03d3e7192720
07e509e226f139e4
ff0bc220ddd3fefc
33f0e0e1252909c1
06fd2818ece11aed
26e31cdc03eee220
0207b0160bf6101d
3deaf0185d0308de
df1ae418ff031a24
11032103f61b02df
c349be0c050f1ef6
dcc712c43a1d00f8
e60f24f8e3d92011
03eefd03eedcf3c8
d820e401e2eafe1a
09f7fc13f8e72701
e51aed33e91a1215
01e0f0e3df0aea2b
fd2eacccd5e21a06
d1acfa0f1c0e0ff8
ef0bf83bdde2e728
e6054ade23d4f4f6
fcdbf402ed2c19f7
12012ce1ec1ce2f2
f429d7f6b5fce64b
1e0b0fe242ebf9f0
1933e1e005ac231b
1bfd10da0c35e8d5
e50f24f8e4d82011
03eefd03efdcf4c8
d820e400e3eafd1a
09f7fb13f8e72702
eeeaf4e8c103f804
1502fcfaf1070aed
bf0feaefd10911db
0aedf1d4e626ebfc
3a14f910d6f72720
15fa24e3f20fe9f6
f0eef319082c0e34
01ddfa2d41daf2e7
0422e50bd3e527fe
00eccf23230e09b8
fd13fbe7eae7e718
f6da7ef71924f8eb
eaf7ddecd7091018
00e91ff4f536eff6
ed34c2380f1dcc0c
feaf07a40e1ce1da
efeaf5e8c102f804
1503fcfaf1070bed
bf0eeaefd10911db
0aedf1d4e625ebfc
0e3ee410cc0702f6
11eb300cf9f2b6e6
e123f0feff231e1a
e7c10e0b0ef6e6c3
f12fa740eedbd31a
d9f8e8ef0add09fb
e0150e20ca010bfa
350610ff12fafde0
050ff6291afc1a2a
03fb0b112f18f3f3
100acb0ac7f70920
f01703d01c1714e9
e526ec30e5c922f6
0fc5fa23fa6334f9
dcd21ef2f01b2c1a
0a00493508090ef2
0e3ee40fcc0602f6
11eb300df9f2b6e5
e023f0feff231e1b
e8c10e0b0ef6e7c3
040f0212dcf41416
ffddf0671ede01e0
00fbf208e1e901db
43f0190b36cbe906
ec27db1bfeb8f6d1
e9de4bfe1101da02
f9fff5f810effd09
d9e4eae70b1cf918
e20cc21ec9110d58
250223f3e0fbdcb8
1838d20acdfaf126
11ebffed4102e5d9
c5f306f7d9e5fc30
f2ee02f6def5edcd
143eec38f9e8f6f8
0e041dd5fa220bdd
040f0212dcf41317
00ddef671fdf01e0
00fbf208e1e902db
43f1190b36cce906
25132005eb1e0911
edf4250c2f1ce90c
1a0ff125fbd63419
fb18e4f82be0faef
ee0edaf717faf621
f3d440091ae7dbe0
af34de101305e8d8
1cf85afd232d02ff
fd16c616c011193c
f3c1e8eeda2ae4ec
da46ea1cfdf01c31
0406eb122617edfa
ee09c5faf5012111
12ffe2ed1e0114c6
e4f1d33dd6bfe926
06e9ef211ae1360d
25132005eb1d0911
edf3250d2e1de80b
1a0ff125fcd6341a
fb18e5f72be1faef
e705e9fcd408e8d9
3bd129fe2815d7cc
e222f3efefe60a0a
17c942f8f7edfdde
e412ede4c9db2814
f5d1ffe1f61605f5
070ade46f204fa0e
01e832ece8f6db07
c7c7110a2ad9011c
e0e509f53b21fd22
c911f62fc817f2f2
00e80d012cfedcab
1913ce0de713191c
db34f8f4f94803ce
0819f517e009fd31
e6bdfe480fe712ea
e705e9fcd407e8d8
3bd229fe2815d8cb
e222f3eff0e60a0b
18ca42f9f7edfddd
ea1dedffa8ab2d12
0b0d1dfd452205ed
ef30e11a02d303ef
28b4201b37160be7
1326d50bfb1b3a47
080712f8002a1812
c313d41f0bfa22dd
232309f515ef0cf0
e31cf109123c2219
f7ce13fb1e2613ce
ceec1717e601d90b
00e236f11ef606fa
1a2eeb1a12d51a42
0ad61ef009eef905
17f807f4ed071717
b60fe81505d6f6ca
ea1cedffa9a92d13
0b0d1dfd452306ed
ee30e11a03d303ef
2ab5201b37170be7
1c13eff428e50c0c
29dc3219e2160fe1
152ceb2ded1c0a26
e62be3de48fa3ae0
e0fdef29e9ce26e8
14e21cd7fffd16d8
12e9203debfd392a
ef03351e1e14fde8
e707c5f6fb02deec
00ec0a32320cd0d5
c90ece1fd531142d
1edc1603203506e7
fa4ceef8e9e50616
f3d81aed26220cdc
07410be8df0623d2
3a080ef8f4eedbf1
1c13eff428e50c0c
2adc3119e11610e1
142cea2ded1b0926
e52be3de48fb3be1
e4e70e01e0ddfc0e
08ea4300d905edc5
fe25f505eecef014
07b917dee713efd7
190cfcc9f1d7fc10
280af01d1422d3f9
0009cd09d8021cfe
d70c03d3fd09f2ee
d213d80edb16082b
21002200f0c621f1
2417c81cd04641f5
55f0291b240d13fa
e2320affbab3e118
ebcb03ebebe0fc01
f220e335dce70331
dff8f8ee3b0eeaf1
e4e70e01e0ddfb0e
08ea4301d904eec5
fd25f505efcdf013
08b918dfe612f0d6
2100000de01e2319
0d000f0815f3eb15
c625b5f2bad51226
0801fd0d0431fbfa
de38cb09d406f6fa
e8d31700020af7e0
141ba7ee15ea3902
1818090946271bf8
defa2bf8dc0cf44c
f7e230f0070d16d6
1900e42c0107f108
15b807f00c3e1edc
bf12dc1434e50d33
200be2d818ebd4f2
3547d700de110117
120adee616efe513
2101000ddf1e231a
0d000f0915f4eb15
c524b5f1bbd41226
0801fd0d0331fbfa
edfe0123e00afa01
10e920fd1824ffec
162ac0fcec151f47
efde140550d5e8e4
dc41da57e6c4362a
e91104081502b8e8
e61dba14b6eee6f6
20f90a100619fedf
f946f4e302ebe6fa
06e6ebfd195905f5
0ef1ee16013017f4
02e318f40eec1b06
1efee226ee27e41a
49f0fc07ef38e1c6
da10f8f519d817fb
fb130b1a07ea1fd6
edfd0123e00afa01
10e920fe1825ffec
152ac0fbec151e47
efde140551d7e9e4
0303d9fcd0fde8ff
32f648fa191a14e7
f10ce80de2faf91b
27eaf7032d14f6a7
ebf7e203ece001fe
15011fd8261cc320
e4d8c714fbc70afe
f2d136ca31ece3ea
f01610e4e3f7ef3a
0706c1ff051e18e9
f142d314ea05f126
dee431e3eb01120d
ff182ffde0ee1743
0eec1ff2f9e2a537
fc1ad9e20c01fb3a
dfb3ea13f8e2f2f2
0303d9fbd0fce8ff
33f748fb181b14e7
f10ce70de2faf81b
27eaf7032d15f7a7
0a19e6efb9dced23
14ef1f0136dd2204
df21ed0206eb0624
04c6f40e010b09b9
e82d0336f4dff6fa
0229ec0b12f4e0f1
0600faf41dcd0207
ec0c08c41b38e7ac
2f0eeb0d03ea350c
1ccc030c14fe25f6
f402c505a9040802
e9ab342a1900d7f0
ecede52df10ae92b
16fb15f8d10befef
b904a32fe41d15dd
12dff3141cffdff0
0a19e6efb9dbec22
14f01f0237de2205
de20ed0206eb0624
05c6f40e010b0ab9
130405eb11e8f205
f9150c0d3802f9b2
eafdf5d5dae94c13
ebe01209182beffc
e71aecefee0acc08
f7ee24ddfeda120f
e31cdb11e5f3041f
0ee038c6ed31fade
0d30ee1ca606c541
28e841e1e91ec5fe
f814080c14f00121
ece2f808d8051a12
cd17f4f5001111f3
dde329de41ecefe3
e80bc5ddbfe81128
3e05d3d1250dcded
130505eb11e9f205
f9150b0e3803fab2
eafdf6d5dae94c14
ebe01209182ceffc
31f829fde91ed5ee
09ef26060cfb27de
2720131413d40709
04d0201944e5dcd4
d0f4cc07fcf7fe24
1edd4ef4fadfcb0b
0118e912eebf1413
143bfcf80bfaf20c
2f27e115d6ec06fb
27b534ef19f9d9d3
b534ca1ce5db0cfc
fa18f6f115250c9a
eb220025e0d41d2c
0de1f515faf4e502
eeebdbe1faf7080e
13dc07fc270836e7
31f829fee91ed5ed
0aef26070dfb27de
2721121413d40709
05d0201945e6dcd3
faf1efef03e9f830
11be34dcf824fcd7
f90be9edebcc0a21
2dc813d3fc3af020
e81b0805e705362c
0d1001113728dbf8
39ecd40b0318d117
11ed581309e324f2
0201ee1be9fe304b
1bec25382fd8e500
14090704ef14d503
31e91bb848f21715
0d2d0d28cedbfc0d
210cf420d419ecd1
e740f91fe9fc05f1
f1ee1a0a110ad9d9
fbf1efef03e9f730
12bf35dcf724fcd7
f90beaedebcc0a21
2ec814d3fb3af020
c503f4f4cf1ef811
0cd5f9f81eebecda
3313fc19c6130ef3
ffec27f628fd20fd
2df721ee08ebe334
fce23c17fe1d1105
eef7fb502ec9f8ff
f70335003ce0ece4
e222a6f5eeb51207
0d0b1c0a02eed704
e61b1609ceef171c
23e605d61821c9ae
eeede9f1f9021209
0ba718f911dae6f5
0a25fc130fe6d00d
3aee23110c40fdc7
c502f5f4ce1ef711
0cd5faf81eecedda
3314fc19c5120ef3
ffec28f728fe20fd
02e70b07bbe0bb21
e5ce04f626b626e9
e901fc1bf9f91df8
ece32cfb3f0ffc16
100db2e2cf2249f8
31fb1be623170adf
ea00fc3121f80614
f9b60cf32b0d15ef
1a0c120b0ced14da
12e3f2050afcf4d9
e620e80ed1df06e9
1fee0d17e1090ad0
0625cded11e41852
0d1410050c1504ba
bd19ec27d2da2e06
0ff3431ae118e6cf
02e70a08bcdfba20
e6ce04f627b727e9
e901fb1bf9f91ef9
ece22cfc3e10fc16
0538e30cf2fbef13
040b21041702f417
ca0dd1f9ffecf4f2
f5351be50d10f9c6
db15f9f5e9f4e30f
c3b0131101ecfbff
195116f2bfe0f722
dff729bc161900e3
fb091e09c0edf124
2af221f42bfcd6c4
f7f7dc13170243fe
f2e24cfd452ad1f6
b71bf0e12716df30
27d119e8f4eee9ea
d7e4d603dde60ffa
08f7c703f91c0cdc
0438e20cf2fbee13
040b21041703f417
ca0dd1f9ffecf4f1
f4351ce50d10f9c6
d3230ef6ce030f12
33d74bf6ff0ef0c9
eafccd150a051404
d6ebe2dd161bf71f
fee9f1e9e8e9ef32
facc03fc45fb00cf
1804ff0dc609f0f8
41ce00cce9f40713
f3e4eddd1423d016
0f160eef152a14cf
191ace1ad8f611d2
28ee280813621ffb
2226ebf303f9381f
16ec0cfd0cfd04c9
0504e70d01d50b27
1bc4291023e4a8cd
d2230ef6ce020e12
33d74bf7fe0ef1c8
eafccd1409061405
d6eae3dd161bf61f
0115e100d6fa081b
e1f1201427d2f810
e9ff1201ef005f20
18c825ee30e9e9d1
fef300e1dff9b0f4
1ff937e2ebf9e9df
f9eb26f2e4c70e1a
1fde2c1812160815
ff290bf3f5effb2c
f7f2f3ff0df1fb17
e2e3000702c71509
f53f09d6130d02eb
cf27bcf6eaf4f44e
07bc16f90d3211c3
1439d80a01150909
23be42ad0a25f9f7
0115e1ffd6f9071b
e1f1201528d3f810
e9ff1201efff5f21
19c925ee30eaead1
e215e9f707f0fceb
0ddef4e5f6bdcfcb
e4dec8e7f0f70318
2b0a15d72bf9f41f
08ecccfdedf1e8f6
10f607d4104e1013
143cf1ddd235fb28
00d1f012f5d7e6bd
0b38fc26dba8f30a
e1d43f12144616f2
ec28e007dce60d20
272305eb24f8f8d5
fa4ae811bfeceb06
221d2003ef07f9e2
17efeb0ff4f41d2d
21d3fe0ff106d7d6
e115e9f707f0fdeb
0ddef4e5f7bcd0ca
e5dec9e6f0f70318
2b0a16d72bf9f31f
1a2edf11cfd40407
0f101520d3fae2cf
f02cd0ec1cdaf413
00eced393f3903ce
fafdcafff706c606
dcf423f80a2be6db
df23d226f8f31e0d
18121313f0040a40
ed0ce60714fcfae9
ff043608fffac1c6
de3401eeb1eae742
0dfbf1c3121ff8d9
fb1804fded08220f
3ffa2e0738eefa01
152b0364db0f0b15
1de3f4ef31e910e1
192fdf11cfd40407
0f111421d3f9e3cf
f02cd1eb1ddbf313
00ecec393e3904ce
d02cf0fee111d3fd
0eeb06012c0adbea
0a18c70609e22507
450625ce12e21a00
0130f0f9e8e50732
1501efe712ed0ddc
e131faf3e704fa1b
1ef3f92919f7d5d0
de0be8e6d7c1dc26
0af121efce0aa3ec
021c1107d70b25e7
dc0b03fbe63220ca
15e4ae14cbe2f738
ebef2be92a3f0f14
3806d610eeeff9e8
40c70200f8daf1d6
cf2cf0fee111d3fc
0eeb06012c0adbea
0918c7050ae22507
450726cf13e21a01
1edafa04e5fec250
ecfb3b4a2427ffda
d1100268f010fef9
20e0f7edfff5f701
e529d2f7d7e2f40f
25e91702e516bff4
f809dd1e11e50b2b
1feb1eed06da0229
ee27f1efed05dd0e
29fb13e11a3b07e9
0024f3c9fa052927
34ff13262a0d11fe
1a200201ae0410fb
11ba19101000cdeb
0703e11ee0dbf13c
ce0910cded1bdddf
1edbf903e5fec050
ecfb3a4b2327ffda
d1100068ef10fef9
21e0f8ecfff5f701
e801bbeb0bdd3ff2
04b81eeb1d3306cf
fc220ff6feef2325
27fcfa17ed0df9dc
230fdad9d609d11b
26dc36d51d3bc5d6
e709f321f91e0a2a
1afd452343ede1d8
f8140df7bd182a13
02051ec5110b0dff
dd342508fef3c80c
1e163710e1192524
36230048ef06f22f
12f3ebfefaea0cf2
fa0c01f1cae1fe01
07fb3efd1120f2f8
e800bbea0bdd3ff3
05b81fec1c3306d0
fc220ff6feef2326
27fdf917ed0dfadc
f6ec03dbfe02e5f7
34dd200af00df7fe
f64d0f0e08e5ef05
04de4cd82f0308cc
0e02cef1e8f3fff9
23ff201f34f6e1ee
1a11e8c6a0f331fd
06e5f9bc0dfc08e5
23ecce0f12e92a14
140609f1eb2502a7
f02afe00de0ef34c
f425272df6081106
e50fe011bac93429
1df316f807d222e0
e53f0e26fce2f5ea
1fda00cc0423e8f6
f6eb03dbfe01e6f7
35de200af00df7fe
f54d0f0e08e6ef05
05df4dda2f0408cc
e6ebf2aff702ea1c
15dcfce53d271b08
1d15c905dc09f01d
dbad180d13dbf6dd
e53bd8f308c3fb26
12e70ef3102cdaf5
d0daf8eeddd5cb37
15e8fee608eff1c6
0814efd821e81620
4306f7eb0414d6d2
fa0e0604b53426fc
ffdc26f0f525ef00
f00ad825f900f9dc
d7d5eaf3160eefee
e70db92bf01a1d28
172534e3192c1d0e
e6eaf3aef702e91c
16ddfce53c281b08
1c15c905db08f01d
ddac170d14dbf6dd
180cb7e3bd28d716
d6df350fe703ed0f
c432fbe0edfafe45
38010af2f5ff19e4
22f1d019df120026
13f60706123ce6f2
c801e83aed17f115
4be9f5fb3123d9c4
ff16d604ecce16cf
1a03030b3819f6d9
f311bc00c8141920
33e429f71f2d2008
131630f1060cff16
f0ea0201c91e0ddd
0a0cfe281ae6fc1b
e7d30aec2012c406
180cb7e2bd27d716
d6df350fe703ed0f
c332fbe0edfafd45
38020af2f5ff19e4
b01ff939cdee23fd
06e21cf00b2ffcf6
cd16fbf5cae61d30
cbe40808090f12ee
34cee5e9fc012c2b
340b0719124627ff
080af83dd13ad217
da071d18f20ae6d5
f7f8f232f2fc1a10
fdf72f272618aeee
0110def9dd04f223
24b11312290f0f0a
c31dfe04ffdb11e3
fde718dfedfbfecd
f130cb0a1c03bd18
24e5100e0ffa02d9
b01df839cdee23fe
07e21df00a2ffcf6
cd15fbf5cbe51c30
cbe40808090f13ee
ec4fda08b8e0200a
10011e1b22230cf6
e6f3abf7eedd1d0b
490b2aceeec8f90f
240fc0fdf1fbca1a
fbde18222f42e7f5
01eb0831d405e319
07efdb0918050ac1
e52bd5b2fafd10fc
59c9ef01f0f9f3c1
ef05f32ad827080c
0eeae900032e01ff
071dfa15f5f91936
e4080613f63d0f04
0a2be11e09060d26
f60b1fd61108f2e2
eb4eda07b9df200a
10011e1b21230cf7
e6f3abf6efdd1d0b
490c2aceefc8f90e
f0280ec8f2e24af9
0501e40f1bf416f9
dc29d914ccf3f61e
0515070eecefecf3
fff5d8f7da1a293d
f31dc70e270fe6de
d5f1cf2af8c307e7
e4f635f3164126ed
d006eb032a06cb20
11f009243c35f2ed
011db0efe520f1f4
10bcefdbf4f1f504
0e31df3a0af9fc34
1ae6350734f303ce
e83ce60d0afafd26
0bfb26da1d3ef5ea
ef280fc9f3e14afa
0501e40e1bf516fa
dc29d914ccf3f61e
0415060eedeeecf3
e3f9e2081212291d
f0dbfd1742f83ef7
ee40fbe8fc0f0903
d1e30fd6fd0d03cd
0354d100fdf533ff
16e533bef52310e4
9d0808fe10dcd622
1ae42bfa0bfefaef
3feaf2e2e9cd2602
24feaf14130c11c8
bafedc0eb2f5fa1a
17103c10070be0d2
e40be9faecd41702
08de2be5360605fb
1d01de1118031000
f7061603380b08ea
e3f9e2081112281e
f1dbfc1742f93ef8
ed40fbe8fb0f0903
d1e210d7fd0d04cd
5508e2d7e0c4f5ea
f9ba3f2e1c331d06
f5ff0303f0f00457
06d80ef20b04d5db
ee1c03eae8131bfa
030526fd1dfbf8f9
dd0bfa1605003419
3dca0bd32c0839e2
030cdffff026dd1d
1f310fdbed0801fc
f208fadb06f2ee13
11bc25e9f806f5a3
e9101501caffd407
f6f418f4f60edfd4
ec23ef20c8c224e7
3d2441fa090ddffa
5509e3d7e1c3f5ea
fbba3e2f1c331d06
f5ff0304f0ef0357
06d80ef20b04d5db
cf28f4f60ae9fe24
e7e016fdfc03100e
cf07c5c309fcf9cb
12ea0af3470feee1
ff24dfbff5dce1f6
e61f29bff5fb2cf1
2200fe00e5e4f754
0debfbfdf312e3e1
eb16162cf60a06e9
0ec90bea3111eef3
f10d0eecece91b4f
26e6280269e800b3
eb00cf2504ffe403
220431ed1b3bbafd
0f0b0a2712f00a05
17ec382414f9f9ca
ce28f4f60ae9fe24
e7e016fdfc03100e
cf06c6c209fcfacb
13eb0af34610eee0
f0fcecfe06e1d614
141018ee0df5e713
0632ccfbd6e54519
32d71ef315fce1fa
e3f814c5fbed041a
27e67f1d1d090cf5
e41af9f6fe03f927
d8ae0307211b2ccb
e21bfeffeb0c1f16
c9ec0801030ee82e
edeffa200ef9ef26
2e0c0d101dfdf020
162d1bf7fbd51329
f50222bfea3b0aed
0216ef36b811e741
3c0a1ffd240f10c1
f0fcecfe07e1d613
141119ee0df6e613
0532ccfad7e5451a
32d81ff315fce2fa
ed07f8febcb3e410
1d10f001f82d01f5
fb1718e4d50d07fc
f9c92327e80fdfab
e115f2e417caef26
0df51d0e2031f400
2814161bd4e3123f
1f042fc3f4d6cff0
f212a42b0ee1e820
010c24040ddf09f7
000ed2caf0e6ef1f
4ce016153226fbff
f801e617e228fb05
f6d713f52b0efedb
ebe1eb20d415e9f8
0ead00d9dee7d601
ed07f8febdb2e40f
1d10f001f82c01f5
fb1718e4d50c07fc
f9c92228e80fe0ab
fb25d11f00fb3507
2dc10ee009160cf9
0d0811f4d6feeb0a
ebd637eff4f1e4e1
0f26bd1a2cd2e718
330325fc13c40d14
f72ff7d734dc0319
08fd00fb49e61ad5
ff07ed1bd0e10556
0bf018e05a280dd2
fe2700f1f9de06e4
05e5d7141e26fbfd
b2dbd6ffd6d91111
dfff1d1e04d712e1
d60108ff09dff510
1e19350b1016c1df
fb25d01e00fb3507
2ec20fe009160cf9
0d0811f4d6fdeb0a
ebd637f0f4f0e5e1
1bff011ae0c5dd12
f1fdeef623e6e50b
f510df0df11315fc
38e3ecfd061b0d03
17ebab03d8bc0cd8
2ac907ff0fd8d9da
fef615f3eeee0511
080b18fdf626eccf
0806e918f008f12b
3f06f72b05021fd5
061ce7fdf3d40e1a
43db29df4604edf0
d132dfedebef3757
f5e7341801eaf8b7
033911ec01dfe20b
05fa61d4f40c381f
1b00011ae1c4dd12
f1fceef623e7e50b
f510df0df11315fc
38e4ecfd061b0d03
cc12ef0cfcfd0816
261cf8d202f1f812
e5220b1311f11820
e1f6170322d10db1
3613eefc2401d7e0
151b2eec232beff4
ea18dde9bd100f22
e4c10af8f0270bbb
e018d0e006dedf28
09c00e1b1b3a0532
d310470fe405f037
18091d01032cfae4
c732ecfdfaee0923
e609391e051ed6d7
e409c625b8f9f3fb
f9fd2ffc3504d708
cc11ef0cfcfd0816
261df8d203f1f812
e4220a1312f11721
e1f6170322d10eb1
f7fdda05d6f7d828
e60728c5f802b70a
b92d17dbb31ae42d
11e721f44426e210
073d0a1bf0e9e020
eae0f004060c0ff9
f90eeffc34e4e80b
0ce21c06ea3ce3ef
02edd2ebd9dbfb4f
28df2f02fddff0fc
f608ccf3251c161a
0af6332d211e302a
ebf3fd24d9dd25f9
2b100bfff50cd4f1
fd2dd910f3ecf53e
19f3ebf63df80cbb
f7fdda04d6f7d728
e60729c5f802b709
b92c18dbb319e32c
11e721f44327e20f
071efa32abf5e6f2
fff466fc01f7e8e2
1a44f5f7fa1106d8
eed0201ae822e50f
ed3403031fdcd728
210eff1005e8e2f6
dbffe4f3f309112d
dcd638e9f0fb15c0
e4e8fbff07d4170a
2dee0627352306ea
02f3dd26d4e53df0
0dfe08fe1dfdfaf4
f8e12ef7f6d9d952
2dca38ed1fed23e9
d2fceffefae4fffa
1bee16f9362ffbab
071ef932abf4e7f2
00f467fd01f7e8e1
1944f5f6fa1107d9
efcf1f1ae822e40e
0a2be7bfdac8fb1d
040ce2fe1b12f9ea
d8fbc7f6c3fb0b1d
04c508fde5cff40e
22e1d9f00eee063f
06ee2e1d0d26040c
d8e2f8fbe115e7fb
2efdfb1b2214eb1a
d226f702e9fc4315
0c1916f81422e1e2
bd5efa2b07e2ea2a
e1d3fed0001a1ef6
f513b919f1282030
07f5fc26e2fd17d0
010dec27e0d60b2f
09ef40d028233dfd
0a2be8bfdbc7fb1d
040ce2fd1b12faea
d8fac8f5c3fa0b1d
05c508fde6cef40e
f249fd04f2efda38
430111ec01db14f0
f136eb1be71103ed
dafceb1906ed06df
c82ccd1ce531e12e
fdfc1013421bd9f1
e204bcc0f1e70224
00d028131b06d714
c426342e04101f13
ea1621f3f71a0ad7
feeecefb0ac70f20
20ecf10f2d0822ef
fc1aece205e1f901
db00210a2241c9df
0e17c713f2b7f508
332b0cc8081601ea
f149fd04f3efd937
430212ec01db14f0
f035ea1be71103ed
dafceb1807ed06df
1217e5fdeaf9111b
dc09f0c206db14eb
13efe3dfcbc6ee2a
cedc1a1ef9c6f7f6
e047f8d5e6b9e808
17d02c04ff34f7d8
cddbd8e7d01e20f5
f61306fa051a0623
b609ecfc1a04fe01
2bcd07eb26faf3fd
fe32ea04f1cbf821
1c211df831130ed1
db1aedc0fe0bed36
27e211d5fc03f7d3
023aef45d4e41a15
192229f1ef31eee4
1217e5fdeaf9111b
dc08f0c106db14eb
13efe4dfccc5ee2a
cfdc191efac6f7f6
04e801efd80f021c
05fd50c4f91f0600
0029071be3e51955
0be310090219f117
eb22140325df3420
25f2060c0b491ad9
e033d532e7fe011f
0deefeec1b284f08
0a0bbd0affd848fc
1a101a171eeed5c1
cde3e4b9c2f50a10
0ee5360f0501160d
0b29d5ee0230f8fa
1212defa103301f8
ec33e8e602f6e42c
fdef0bde35d81dd6
04e901efd80e021c
05fd51c5f91f0600
ff29071be3e51856
0ce310090219f117
fde8f918d5e6f90e
3eeef7faf103fdfc
e3270fe5f2d4d31e
e61328f2081bf316
0566e6e7fd14fb2a
2ecc2cd703fd1c20
d012f223d5bcf425
070638e222f513f3
ddd9f9ea11fe0938
15d81a4bf2242ee9
f8e60d1df2f8e51d
4609520426fbf2e8
18141ffeea154437
eaee10f21b20d2dd
f72bc3ef03021c11
dae716053429e5f5
fee8f918d6e5f90e
3eeff7f9f103fdfc
e2270fe5f3d4d21e
e61328f3071bf316
d9f6ea07efb9f8ef
f8fd1ed91dfe091f
bb1a17f5ecf2073f
00ee3101fa1f0b0c
ed23e517ecd9d9ff
cd91180814e827dd
1be5f1e1cde40cfa
0efc07dc3befdef9
d423cbb3efb7eb3b
35ee1b0bd8270cd8
ee3f0b06fbfd1b41
27f5ffe9e9ccdced
f913cd00cbf8092b
18311303ff1817ee
04f9d418010f100f
f60201001d06dcd9
d9f5ea06f0b9f8ee
f8fd1eda1dff0920
bb1917f6ecf2063f
00ee3102f91e0b0c
2941fcebecb6d945
47fa17eb1a15cddd
28ff0fece12c222f
f1f534060434d4ca
0d1ccdf41ee2e507
e3e902012c150a00
fcf720f6fcfad90c
1be70e1e0b0dfbf7
c707e30adcff0115
5cc935ae071a27cd
d0f2e5d6f0c01cdc
fe1f1ed844f1ef00
d022f70ef4f41016
03f021d60b0702e8
0101e0e61114ef22
13e4161b03eb080f
2841fcebedb5d844
47fb18ec1a15cddd
28000fece12b2130
f1f534070434d4c9
e825cff9e7c1c65a
08ee33fe06d2fee4
fe220813f2111011
ef1b27b1111df4f6
e2ded804fcecd1f3
01fd2128f33e22bb
f1f9f2dbdb09e8df
21e30a1b1a2ff4fc
d61af5f7f0bc2cf0
0a0d1ef256ede9d1
e7f8fbfcfff6fdfd
f7c128d3fe0900be
d314ec0cc4f21e1c
e5e512092222f023
d5320fe7291aea30
05e6fd06e6f6d7e4
e724cff8e8c1c559
08ee33ff07d2fee4
fd220713f2111011
ef1b28b1111ef4f6
fdf7f408c90b0250
fad815fc0e121ab4
d93413fd2a02f7f8
3301f3f7192914fe
1828dcfed1d9f910
f03031231d1e00e6
f4f6ccdfdad23334
fd072fb52700e71a
03faf7c705fa01ea
f8d91cdd24ee1bd6
ea1ec0dbefc21a16
4dc9d73c130beafc
ea03df1322da0a0d
1fd516de13fc22e5
090cddff0536fd14
2af800ccf91d02f6
fdf7f407c90a0150
fad815fd0d121bb5
d83313fe2a02f7f7
3202f3f7192914fe
0bc7e2f0fb261dea
f7d40fcf0e05f5de
c92713ee26f2fd69
38fe0230155025ea
e405e9ff27f1e408
05021aff300b12c8
ea24ef23d70d0731
28e73301f70305dd
17229a0ccdf2d633
2305fa020e11c906
e905edfd00e225fd
0ef7291a5312f622
ed080bf7020ff115
eceaf5f40c451405
f42c000b0a0019dd
f3de39f6321800c6
0cc7e3f0fb261dea
f8d410cf0e05f6de
c82614ef26f2fb69
38ff0130145025ea
06f8f119cef60ff9
26fa27ea0d1dfcf4
2b2010dc1ea20a07
0cf4f6e2e332eae4
2216e0fff6f0cc0e
2cdc40d805f0f0da
dde4f5fcd9090ff9
fe12251def0f2fde
d414e018f303ef06
00ea22f73bf108f9
f92c4bf5d61e1251
012221f8281bf9d7
c4050a0bfae8140f
1ada02023212eaea
0c17bcc6d7e9ef06
41bf4f19ca0307dc
06f8f019cef60ff9
26fb27ea0c1dfdf4
2b2111dc20a20a07
0cf4f6e1e331eae3
063bdcf030e61e00
fa121ef60d1200f5
fb0ccce5051de109
0a0d00f0f10c01f8
d137381fd7f5faf9
151435f934310bee
fd16a4e4230b0f51
04fa2bea47060010
ea17d10ac9c9022b
ece2fb120104e8ed
131ce7d9d4b4d64f
33d20daf092611f3
e615ed0dae02ea15
31260023f1fcf3df
d208fd0508010207
03f2ed1dfbf4d4f0
053bdcef31e71e01
fa121ef60d1200f5
fb0ccce4041de108
090d00f0f10c01f8
0929e6ef090434f7
f1c82fe028f8f0da
cd26c7070cff0518
2edf41db12540cdd
b0deeceae7e3dd32
f7ddf3123007c6d0
ea041801fbf3f3f8
0ad30a142c0afcea
daf7b832190b0940
f3e90506280910e6
141e1efee9ec1a01
2109eefbe8e123e3
04b211dbefccea04
2cdf1b1a341ee619
210ec70a11f6f021
12f534ff0a1c3300
082ae7ef090434f8
f2c830e028f8f0d9
cc25c7060cff0518
2fe041db11540cdd
f616dedee8e0ca04
0ff83fe2f1ec0be3
21fbcf19f8c614f5
d8dcedfb051eda21
d7331a26d2fe0515
14052116f82714ca
c31b26f62019da1f
23f912333107e4dd
c1eaa3c9e0fd0706
e5eef0f9221e03d4
dcfe26d801fa1634
f0da37e52fd5f8fa
d8fbd82df1f50631
0ce71e0cec00faed
f3fcff15f0abda07
0bd538eb211aefea
f616dedee8dfca03
0ff83fe3f1ec0ce3
21fbcf19f9c614f5
d8dcedfb041ed921
cbf007eeece7f106
09b331d4342e15d5
2df0ce1a08051748
15da2521380d13d1
ca29dc1cd2e9fef7
cfe011e11c13eed9
e10b0ae8d510feee
f8043a26133ee6f0
fd25ecf531101cfa
08ec2200f91905c7
e706f213c5ee0320
2ed4d91807ff30e0
ee002104ebee0feb
2314e2fccc211601
1af2d3ec17ea0003
43055dfc13e6f5d4
ccef07efece7f106
0ab331d5332e16d5
2df0cd1908051648
16db2421380e14d2
0a49d80528212e00
e8cc1b20161c28c6
0037ed17f009f514
35dbebfd0fd819e6
c90202f330ed0e1d
f30f0c10173101ee
fc05d33cf1192f11
0e1617f0261849c6
04fcdbe8cee40f01
e1f524fdf4090f09
cd18ce0216f0df16
021b13f3193bd211
0a07f5e2f5c1d41d
2ecc01184234cdf2
d302ede9eaf81b3b
421a12e62ffd0df5
094ad80528222e01
e8cc1b21161c29c6
ff37ed17f008f414
36dcebfd0fd81ae6
c815d50deb0508f0
080425193205fe09
cf08f91b14ad0814
0af2d7ef101a02a7
f104e3070400050e
f6e911c5f9c2b0cf
ecf80fd0d7ce2e1b
0efb2d1b054f14d7
c83910e6e70bd9ff
21db2e18150b3dc7
0005e6ebd1e7caea
08f410f5e417fceb
ff08d506c6def71e
15eb33140bf3f710
150a012d032dde02
f4f13009fa2bd5cf
c814d40deb0408f0
0805241a3106fe09
cf08f91b16ad0714
0af2d7ee101a03a7
c50e15e1f6f70c3c
f8e6f5d620240401
ff1505140ed8f8ea
20162ce823fbdd0b
2104cbf2000e0817
0b083dfffb081bbc
dc0ba903d5c7eff7
1fee0bfc5a1bf30d
f823efec25ee001c
e81c121f2816c9fa
eaf8d904dae6ed06
18ec1cd7f92612e5
ed102edfd22be640
44e134dae9f020dc
280f1dd21addf516
2bb124140209e9cd
c40d15e1f6f60b3d
f9e6f5d61f240401
fe1505140fd8f9e9
1f172de923fbdd0b
f004f1aec212f01d
f1d61bf032ed04eb
f52dd2f3e2b8e94a
15fbfdfd0bd901ce
b427e3ece804ede9
200603f41402e8e4
def9eceeeadf1028
26f3dd14f50f0aee
1801dce70ee2100e
c8d8e7ff2cf4f7ed
1013d3f208d4f7fe
2b2727df041d04f5
ec20fa2e3cedf35e
fbe64cffef41eaf1
ee1eef03c4f0f3c8
381528c60611f9ff
f004f3aec211ef1d
f1d61bf032ee04eb
f52dd2f2e3b7e849
15fbfdfd0bd902ce
3a37fae1daf8ff2d
13e728f20828daf3
c3ddf017fcce0628
1eec0feb33eafff3
1efbe3d9d3ea30e4
13c5fd1b0b58d0e7
e7eec6e80cebfc04
150911080ceafaec
e508d1e40c00d037
2ae63ad3422242dd
d101f808d31adb10
f0f5db11c02e27c0
fb09e918dcfeff0f
1208060de014e2f6
071ee301db01eadc
31d016e3f4f4edd7
3938fae1dbf7ff2d
14e729f20828daf2
c3ddef17fdce0528
1eec10eb33ebfff3
2907f3d8deece95f
1bca2cce03f109de
e81917c6e7ff0516
091dfeeb1b1efdb4
0b02e4f6e6f30d18
0fe21df90a16eafb
e5f7d90011e1cffc
420a45e60722182b
e53113d607e410ea
1a0d0342fbeb0bdc
d824fe0cdbe808ea
c6fb1d1d0a3d35f3
01d5ea0df7ffe94f
25dd2cde1b06e7f9
ca240d0b05f12002
0dd246d12503d5e0
2907f4d7deebe85f
1ccb2dce03f10ade
e81918c6e7ff0516
081dfeeb1b1efeb4
eef725eb04ecf730
0bef44f2331003c2
fc0de504fad6d80e
f0b6073fdf3a0df3
cd24dc1df1a0cb0f
250afc03491100df
2608c607cf0b0e03
0dd8faeff6f9ed18
f5f0f306e7080707
0df9fb27e30e00bc
c706c005f627f0e9
0b1920f61a3a23df
e3cddcf4f9ff1708
28f6e615f3ebd3ef
070ae511f8ee0f18
14962ee92500ecdd
eef726ec04ecf630
0bef44f3321104c2
fc0de503fad6d70e
f1b5063fde390df3
e22bf0251ddf220b
fee8ffd71a2420d1
dddabff7d7f01e26
550dedee0a39f2f7
b310dce413c811e4
eaed4f062ffdfcd8
f608e409f7fde43a
1b121325130af907
2c1be3fcc7040616
26fa1d0af92805c2
ef39fbe60e24ea15
24b70af426e718ea
bf2c23fbf7fb3622
c7230d28112a220f
06fee1130702031d
dffc1c00131d3608
e12aef251ddf220b
fee800d71a2421d2
dddac0f6d7ef1d27
550eedee0939f2f7
c528ced608de2727
05bf38dde80708bd
f6e30b0012e702ef
0fd717f7fc2e06de
fb35d1dceffd0b18
0d0505faedfce7cf
bae7f215d8d91007
010a24000d1b1cf1
1416d9e2c0230e09
ed00030b19140703
1624fab3fdf9ea2c
18bd14c31ad01d41
f207c522d0ddec31
123cca0f1c331104
c0f6eefef5ddfa17
15ec17ee0b13fdc3
c427cfd509df2728
06bf38dee80609bd
f7e30b0012e703ef
0fd717f8fb2e06de
01fef1e9e8052c09
13db081236280a1b
b6dbf525f0f5f6fc
de211d04f0ef55ff
eee502031ad9f60b
07d30af4190802b3
ebfecc17fa17430d
f4d7e804e5e104fc
1d1ee90b04c00834
4cd3311306200cce
f713eefadeedefdf
10eef410ed1afed7
ec36f8f4e7d409f1
fdfd37e41bf4f7b4
fa15c9ffede00a50
4a01263045222100
01fef1e8e8052c09
14db081235290a1b
b6daf525f0f5f6fc
dd211d04f0ef5500
2105e9eb07fdf006
04eee5edef173d0e
da25dbfd11011fcb
3106f50f3a35ffe1
c02c03e5c9161e0b
12002bfe0af60ff8
0b37eedb27c91524
21f3113846fb12ef
ffe9d80912de20fb
f1eb11130821e8c5
f1e3d636ca07d715
1cd634f31acb0dc5
f50de50cdcfbf2f6
1005e2c6f7341bb2
0700ddfc0cbe0f39
33e936150b23f6e1
2105e9ea07fdf006
04eee5edef173d0f
d925dbfc110120cc
3107f50f393600e1
f631d0ef2807ee1a
06e335c9fef4be09
ba0a07eff7c0ca13
01060a310b1ffdd5
18eb3b0eebe72126
10d22233340101d5
dddf0417e6eedd1e
f7ed36da39191ce4
23e921ef03d8ea27
35def4ff0c150ff0
ceefc9e51afd1211
fcd41bea1dfde5fc
e31f0b17dbe234ef
0d223f121a23ffd5
d631bd02f9ffff06
0be33018f8f743fc
f531d0ee2708ee1a
06e336cafef4be08
ba0907eff8bfca12
010609310a1ffed4
001ae5150704faf5
0c090013ec1a1ce0
fe2f0209fde4d12f
03de3a1d111f1fee
dd1af7f214ed26fc
273143d711461109
fa03da170b0e1840
1c092f1409edfd03
fe27b5e5eec9f431
32cf1a1a08d6e6cc
ca1ff723ebdaeb1d
08ebdb071c4cf1fb
e2fafae816f428fb
29ef1c4336f304ba
280af642c1d4e3f7
fa18e30430d7fbf8
ff1ae5150705faf5
0c0a0013eb1a1ce0
fe2f0209fee4d12f
04de391d101f1fef
