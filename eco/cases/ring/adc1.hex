15feebf4eb200906
c4cd0af802ebd22a
f0243a2a1510fcfd
ef1900e3210df236
15efe424f21dd420
f1deea25f8d01504
1bf8dae3fc3813bf
ba3efacfe2eeeef4
1a0eedf00bfffd2c
2700f5ca15fab403
2c1c2ae302f90ee7
fde6c0bef4c1fb04
2b0b482eda123010
e2e6e9da08ddce18
edfadd0ae90a10ec
f7f8d8f2fde8f7fa
01ea0bf9f90a0213
c1f4f4e7ebf2e6ef
1d2bffeedbf113fb
e5e5e002edd2cbd4
0e281167b8de3f02
c61c0105e9d7021b
ea13e4f30207f6e9
10f719bed9d4e9ff
19e1e65af92e2de4
ffe2fbe728f7dcea
522509e906141302
fd0616e4f7ddf735
f627060ac3faf7da
fffae1f8f900f345
2dca410adc401104
f8f8d9f0fee8f7fa
03ea0cf9f80a0113
c2f0f5e7ecf1e7ee
1b2d00eedcef13fc
eeeb0be610142efe
13ef2459e3060ded
fd091df253d1ef00
1ce505fbc80f43de
18ef0d2b07dfebdc
07e61b67052145dc
bff8fffd0ef01815
fe11faf5e80ff0f4
ccf9e8da0ff10dfb
3009f4fb1e2b44d6
eff6f6dee3b3d202
160c19030deb152a
e6f804ec15e2cf08
31fefe17f90011e4
ffc2bdefbff8e6db
df37fa0cf20901e5
efea0de70f152e01
14f01f5be2050eed
fc091df356d5ef00
1ee605fbc70c45e1
ddfd0efa060bea07
f3cffbfd18330718
f1df0c9a1b20000b
132e49f5e20e27e9
03e035fd2be506e9
fcf6f42600261803
e00700c211d5f3f2
1333f81cfb0411c8
d6c6f4141d09d51c
0016df0b26e9fff8
ad09ee21f1dcf2ee
28250ed3f61002f7
edeaeaba1bfaca18
34032329e83839f8
0900dadb1cc80fe0
dfbd1026051435e1
ddfb0ffa050cea06
f6cffbfd15340518
f3df119a1a21ff0b
102f49f9e10d28eb
ecf610140efbd431
0520d02dec553917
1ceb0eea1df0e50c
f3ea2b04c7301ab5
0ef7e600e302ff1d
28e4fc1a010cec29
edbeef03fa19df0b
14142929e8053ae9
fbca1ead0720f40a
3015081d04211a0e
060c010622e501fa
314514271df35018
dc08f4eb0ec3f8f1
0bd60f2a271cd204
f3e7e9ec24e9ecfd
50dfecf2cd0aff03
edf50f150efbd22f
0321ce2ae854381a
1dec10eb1ef1e40b
f4e92b07c52d1eb6
e7e207f6ddebf3e6
0907cc34e8391acd
0711e5ff24def6f2
fa27f217eaf533db
dfdcf1e1fe23fb05
2f2f171af53224db
e11ec9b816fcdde7
10010c54f0096140
f0d8d10b0fccf3e2
f030091fcafaf4fe
dd262708ebc2cf08
16f3f618f915efd6
e9c609d504db17fc
30f503ef060927d7
e1eefdf9192ae1fb
ddedfbd9ec0ae9ff
e8e108f6dfe9f4e6
0907c932e5371dce
0612e5fe26e0f7f2
f827f116eaf335de
e0edee0006e6dc37
14faf608270ad200
c7edf2bfe41d0f2f
f822e3499221fa01
baf004e70df2e8f4
2b2308fbf7f0ff1f
07ee2d012607dd0f
1a190804240f1af6
eeaed91e2beac9fd
26e20737d5370f1a
0ceef3ed0b10eefe
f8080a25221e23ef
db0603db1bffcde7
e0e8d62312370b20
f713e00536c6fb01
ee121412f50b57ec
e1ebeeff07e7d935
14fbf607260cd2fe
c8eaf5bee31c0c30
f622df47901bfa00
e4ff23f1f00cd5fe
10eac2fed00d0142
c5f308be04aae7f4
1711350ae52504f2
e4fe28d2ce00b71b
f51b060ada201506
03f90a091d10cbe9
1f12e52ae8e7fcf6
fbf330c0f01f0e17
e4212fe8c3fb2906
c9e1b60312f1bf1f
f82a1e021e321c20
fdf3eb0827ef1315
0430f922211e15ee
0218f8cb35f8fc10
2e05102ae531f9fa
e4fe24f3ef0bd5fc
12ebc2fbd00bfe42
c5f00cbf09abe8f3
1612340de32405f3
e8bbebbbe8dafde8
3bf1fb0716004114
f3d72b0003ffe90f
1707f9ef080954ff
c2c126ef16f71ddb
0527e719d00e1ce4
1c2b09fc3dcce5eb
0e05032fd5f50dd7
00de0afc16e5f232
09ea092925020cd7
e3f5f90b16ebeed0
e9e91008d2170e2f
07e8d4cc4014f5ea
2b220426f42e060e
eee31612d112cf14
fbee364be128feda
ecb9efbaead8fee8
3cf4fb0716014018
f5d62b0203ffe80e
1608f9ee07095403
dd0bdac239e9e901
1d18f008c9ea0fe5
09b028f6f5dcabd5
23051bfadcd51c04
d506e9e6fbf8dee1
24072609d1022107
f20be3ef0306f02d
1a000ddbfe12fe1d
fad319d9f4d5051c
d13ae934e1242905
fb06e4eb19d6d5ea
083cc8fcedeae82a
ef0653cf0fdff721
e121f72a032b1bbf
c709ebcb04fd1df6
01f210f70a1f2a15
dd09ddc03aece900
1c19ef07cbe710e6
0db028f8f7dcaed0
23061bfbded41c05
ddf6e7e318d01902
1810f50fc7d4f625
19d6e6082b1ac7e6
f6e1191be9312c1b
24e116c7ffdae703
4feff3fdf91915e6
f2ad12e5230cdfea
f2010c142b09e2c6
f8ee3ff3dedfe9fd
123bff24f7d936ef
f1f1ff05ebf2f01e
f9eef3110012082a
1edbfee81101e9d6
1b02141fc42438f4
fe07e9dc3bfbf821
6e19e30ee4391f16
def5e9e21ad11904
1711f40fc9d1f424
1bd8e607291cc8e3
f7e0171de7302b1d
caff17e0feced7de
ea270d0d08d0150c
10e1f10422c32031
152ffc17d71c3208
ea1600e3361f0322
2bdedc43e22a1634
f601f50402ddfe08
e63f142ce4151810
18f0040c3dd2d6e8
eef7fefbd9e23418
f10c0e210dfdc802
053c333afe0e16fb
dbda021902f8fee9
4c12fa1221e328d9
feef2bc1f219fcd8
0f14e041ea32f5d9
cafc19e200ced9dc
e8260c0e0ad1140d
12e2f10325c51e32
1230fb16d51a320a
f7d609ea35d7e0c6
fa04ec2efd47fe02
dd1805fc0508effb
0c0ec90cec3810fe
fbc405ede6f30f31
3b34031c0a2fe2f9
fe0edeeb060be6d8
0b0e295fcdeb12f8
b72c121900f1f0f7
0415fbfdb6083913
f0cf0ad60319ed1b
e134cb0edbe31afb
0ed8051005ffd1e5
40e02b0bf0233bec
f5ccfddf1120efe5
b8fbf217e7121708
f9d60aeb37dae3c5
fa04ea2df947fd02
db1605fc0508effb
0c0fc809e93610ff
f2ffead3fbebfbdc
f645060c21132edf
d2ebebd0270ce5ee
15f7dd31c1f43203
ebee0bc248e0cd18
ed0e15f80a1b283a
02fce1d1ffe716ff
fe191b09ef0e252b
fae311de18f004ea
3be92c06cacc120d
f2ef0b1ae81026e8
3a3add020e2c23fa
23e143d13ffde94e
1329fde5d903141f
f9e226f6f4eef0f6
dddfd208ec2015e6
f2feecd2fcebfddc
f344050c20142fe2
d3e9edcf260ee6ed
16f8da2fc2f13106
fff4f4c7dbf5cef8
2932f842f011fd25
dbec04effcf9fee6
1316f506ff2419cb
fcfcf63ae9dfdeef
f70a2006cfea06e6
fdbafdd816f5e7e3
fd01f145d20b1120
ffde0c0a3fe10706
d106fbed1b0b110a
fda91de3350ef3c6
efe0cffbe40d16fa
f2ed0cfc15d7bafc
5004fc2fc0a11df9
d71b36f518eff4fd
e9182338fd2305f0
fff4f7c7dcf3cef5
2634f441ef10fb25
dcea05effdf9ffe6
1217f406fd241ccd
eef727e208151603
16003024ddf818ff
23dff4f5dcedb4c7
2617ee1b040f3cf3
e90b2a0614ebdf1b
f238ff15baeb2df9
1ee209f83505e1f5
301701d0f2010a10
19f711dd310d28bb
3900fff5fa0927fd
edfdfffd23b9ecf3
0723e216fd07ef06
24ebf3ce14e3101f
f6270c120a451605
e6e6d6a2021b0805
150e9812d3ee3527
eff628e507161604
16012e27ddf71800
25e1f4f4ddebb7c3
2519ed1a030f3df6
f414e81406ecf4fa
f33e16240ffaccfd
081614f507e6f8e7
1b2bd4e9c90a01f1
eff409f508cedee4
e73b1319dd145854
d9f001f40c23ddfa
00411c02e61df7f3
de11c8eafcd8cc08
0205ab38fa0d1c08
17db0cbc1521d702
292ee103f0d23030
0ede1ccd42e60b16
0c21ca18cf0501eb
020523f5f004e1c9
0be1160bd6fafde1
f313e71307ecf4fa
f03d14250ffbcdfb
071615f609e6fae7
192cd5e7c90702f1
e1051704410ace12
fe201dfcc9270201
0c21f212f2c1ffe9
094a192ce8080a1b
d7ee00dc0a38c414
26261f0ace04f111
1be1f5ed07f0e715
25fcff29031d0cda
101929ef32d3f7ce
2325e8000affe733
08e714fb20f2d8f4
d4e5ec1e06002600
e0ea1fa1ec3516dc
0219d51ed91e101a
12c84cf9322ac30f
f63707ec09081d20
e0031705410dcd0f
fc201dfdc7250201
0b22f111f5c100e9
064a162de707081b
04ef14f7f600ced1
f800f02eaaff070e
29ea24123818f0ed
0f21061aea3a28f7
1522f2be0701fad3
d80ae122d7efe92f
eee0190238d2011d
1923020f0d272efb
ef0dd102e4f3e3ee
0c2af1e2f60f260e
e41007dd0af8eedf
5218ca0bc4e03532
ebd032d7e60efd1b
e013d70cd3fd0c15
dbc3d2d4eae41034
d93000fee0dc08f7
04ef14f8f6ffd0ce
f800ee2daafa060e
2aec2314371bf1ed
0d22041ae73928fa
fcfb4b0e3acffb06
eb12d9feccf90112
ceda03d00826f1fa
ff2012fc12032835
18d8ece9e0def105
f22d1209ead1db5d
02da06ecf6fbbc0f
14f20e1005043c06
11ea39e3193eefeb
0923f9191012e3e3
07f61e0a3ec61cd9
0c1ffe0eeaf13526
fde406021703b8db
35fc0e30e907e1f5
10ec45df44ebf913
08f10f2ace1b2fdf
fcfb4a123cd2fb06
ea10d9fbcdf60012
d1d706d00626f1fa
fd2012fd11042537
09131ec80debeffd
08053b51ea281213
06ff2cee21f1ecf4
2ffafe0c1cbafd2e
f3fb40ff33f9e2d4
022f00ee0502070f
0e121ff3e900e708
0be70424b520f220
d8c925f629f80bf1
b4172cd8de251b0c
23bb11ca2607b7c1
1e32140dd20b07f4
fcdb1e1122fd0607
e313cfff03ee06dc
f4db06eff41a0614
2134e91df2ef4b1f
081321ca0eeceffc
08053654e8271114
06ff2df121f3edf3
2ffdfe0c1fbcfb2e
09cdcee01af417a2
0fef2511d5151f22
040712080c0ce9fe
ed19d655ff012be6
fbcd11fa46f0e309
1400d10ffef81b1e
36eb25d80ffbf200
301aeb21eb152737
2bfe26141ce3231d
f221ccf0e3f13a20
f3c806d2fdfe15ed
f340ecfa230a04ef
c1e301e71af4f61f
0ae0b522dfc72322
0101041e2014fcd6
012245fbe30310fa
0ccdd0dd1bf51ca3
10f02413d4131d23
030712090b0de9fd
ec18d253ff012ce8
0e0b10e83b10c203
0613082def02200b
eeda1be03cdb141c
0729cf1df0042042
f8ade0f4210f0e13
323df3d5e6df1aed
ebf70a1014e2e4f2
e82cf833151f0b00
2c1b0c2cf5f6e2e1
eb0af900d1ec0223
141dfbe50b1ee702
0009d441f724da42
03084df104fbdae4
fc5e1bf5ef0eee0a
fb0defe618e802c9
110ec116e8b327f5
0e0b11e83a13c2ff
0513062eef01200d
f0da1ce23ede121d
0529cd1bef031d44
da1b23053f09d1c9
062b00e1d0ed3730
e4f6edd3f80dfb0d
13360f2edce82034
24f8cbf4e80aded0
2608eb08e409eef6
17e914fa23ffd717
1942ce1fecf774fb
04081afc2f203c0c
0c02cffe1a0bfa17
190721bb17fa12c4
ea2ed723b81af517
20d202fc12fd0426
f518f9e6f919ed2c
f7fd2af7e2eee208
d826f40fe5010201
d91923073e0cd4c6
042c02e1d1ea3433
e5f4efd2f80dfa0d
10370c2edee71d36
e2ebee0915c5c6ef
e522e5f9e80e0a38
e7c64fb711da15f3
fdfaf508ee1d1800
05da23ec2311deeb
f418fff807bbfc1a
f100f0ec611aec1a
e921f332f5e6ec17
f5f211fb02f608f2
f6d8bc29e2191afa
c1f522f22e4b33f7
0312ea24cfef221c
12d40d010ae4ccc0
ea0834eb220e10f5
1ce015ecf9ff10c8
de27fbe1ede838ea
e3e9ee0818c6c7ec
e321e6f7e70c0739
ebc453bc13db16f4
fdfaf407ec1c1802
07b912d80b17e2fd
fe14f7f7c703210b
ee2602f44236e544
f3dcc2f6141fea0d
e4a516edd9d102f7
f4ecd3c8e81a1d26
ec15edc506f7f3db
fa2aed04fdd1202e
fae124e31807d1e4
ed03e614e0fae427
23e6321bff05dbc6
fa20de12b8ecf140
12cb030e2cfd0d33
111bfe24fde3090f
030cf5da14d9eff4
e63b1826e3e9fe0f
0bb914d90918e2fb
fd14f7f7c700200d
ec2503f43f39e142
f5dcc2f31320ea0c
cd01fffc1a03dbc1
2115d5e501fd2031
1dec2b2ffb04f1e6
f30d031ef70ffa0d
0ad543e00605f1ce
f700e91a15000620
d7db08e025da08b9
d3200623e9b32a05
edf1090525ffec0a
deecd0f7f6e8eccf
28ce17ec221730e1
3618ed20f2b711f7
e909f7f10bc81421
ee36f9f0d9221726
15e9fad72e1209fa
b215eb11c20a5600
cdfefffc1a05dec0
2016d7e301fd1d32
1eed2831fb04f3e5
f20d011ef60ffa0d
322007fd030edff4
fa0bf1e9e2f51223
29ff0bef1c2b1bbf
f6d214ede1f6fdfc
0ce928b52b0a1ff0
f340f0220ed1202b
e3eb180123fec410
02dafed207093828
f4d209071afaf2f6
caece026d2212108
e0bb17d012391407
052bea03db0a1901
faa8e7c71ab5f0f5
d818cffe15eb0717
eacf471cf90821dd
1516ee0bcdfaee14
312307fd020ee0f3
f90bf2e8e3f41024
29010cf01a2c1fc1
f8d115eee2f4fdfc
d1fb081b0ef8fd0b
fe1b00eccf040a22
13d5fbe51d110001
bff70fe11c0c2e2b
e2eaea4535f5f5d9
1612d342aed40600
ecd90cf31fe1f9ea
091fb515eaf719d3
19c21ced1a2c39de
10fa0cfd01e90b23
16f733ef1ae321dd
fa3ecd291aeb2826
16edf7c42ff7c0c5
f7e4ea3108e60b02
220127f109f1eaf4
ce12dcdc09d7ec08
d2f8061c0ff9fd0b
fd1b01eccf010823
15d6fce41c130001
bff311e21b0e2c2e
0a0713fe29ee0cea
21bcf3ebf3252e2b
19e32200f90605f3
e9371125cbfff719
fcdb1bfa21f30bf5
f52ee1e1fffa0440
f806e8bf1e39eed4
e30fd8e2c41f144e
01e71d0a2c1f01f3
f6110116faeee42e
00c556efe102d1fd
0d3d17d93ef1270d
12eb390839ef1b1b
d80b0241d6b302f2
20071ad8fe13eb1e
0c15f10ce2f51c04
090813ff2af00dea
24bdf4ebf1252c2e
1ae52201f90505f3
e6350f26cbfcf619
cfe008e901e50bf9
17242b4006fb0f34
12df23fd322030e2
13e5d02fefb5f916
2c1d2ae9f5d61bde
f910d703cad53b03
06f022f4fd150edf
ea2bfbbcf022e026
ecf20e2531fe08ef
effafc2910d218f6
21f8f5fb512a0b17
bf25e01cfc303c12
f10105210d19e9d4
ce320af0ecf6141d
0aca26f72409e0fa
ff19bb0601092812
d1dd0ae903e50cfa
1525274206fc0c35
14e023ff302232e4
14e6ce2cf3b4f816
0ecc331a1317e307
ed19eb1fe7e9263f
12212ddf21f6fef5
2cf70cde1fde0931
62e739ccdd20f0f9
fb1aedffec0ed604
16e749f60f35f10f
fc1e1efd0af70100
f7ded01f41e40aef
fe16f3fede100d28
0dde0abe1ae80409
fd4403252ef30f22
f9d22f180afa1ef7
e30ec3ead4ef0e3f
f119f2054123d0e7
f5dbe20cc6e9ec1d
11cd321c1218e305
ec18e91ee8e72341
10222fe222f8fff5
2cfa0edf21df0732
f7fc1ef64f2e0010
cd4d03dcb7f61048
560f2a063321eed3
08f6cc31f3f1531f
20e419e00efb120c
2221e1e4e2060848
f50de40de9ff30de
f958f6f6f31ae305
0908f5d50af4fef6
e5f5fde516c71aef
04f125f332000ce5
0d1af907fc0af304
1b062ffa14e7f513
111bf6f4ebdfed10
eee03cf2cc29ecd5
d413f121fdea2120
f8fb1ef84c320010
c94a05dcb8f20d49
56142a083124f1d3
09f6c92ef4f15123
24ba0e1133f605e8
1214cefad4bae838
2f0e1f313821fee4
e401edf10ffe0efc
0dbd19f636f3fb20
fe0208090a3121e0
2dfb0ece231624e3
e11cb9ff0dcff24a
12eefff1cee704f7
090cf328d8fa183c
0c342cfc02f61aea
fcffd4f6ebea3127
1803e901072c0001
2334d10dec0a3a49
d1cd09f02134f60b
d714130102f8e5fe
28bc0e1233f806e8
1015cef8d8b8e537
2f101d33362400e4
e4ffeef00ffe0efc
1ee7222067fb1ce7
f336dfd1e2e7ff19
f7d604eaf501bbd5
d915291ae1fdfb2b
0b1e45f5dd05ebef
0207f012cc1af60c
28011ed4091b0e01
e516d631c10a0824
edf22706030719e8
fb07fb27f522d4ef
10e6001bf350d4e6
01f6f7edcdecf219
020be5042132f529
f105f7d7e5f1190c
2ef246f7c101f8c5
044cd6fa1fd3fa2d
20e8202167001de8
f135e2d0e3e5fe19
fad505eaf500bed1
d813281de1fbf92b
02f44bb731e93404
db2ce2eefbe50e05
09cb1202db1719ef
e1cdc80eb51bfe0e
1ef2f2031d0012f5
f705e5e5e4bb3150
e3ece1ec15110fb6
0dfc0400cac82732
301d23f428f2f909
d913d5d8ffd72812
19d511ecfa231cf2
f137122c360d0409
faf62913f8fcf7dd
0706f1fc0e31f501
26cc0c192718ed0e
0400e2e8e5c7f822
02f44fbb32eb3407
d92ae3ecfde50e06
0ccb1203da151af0
e3ccc70bb417fd0e
16ed22e7e924f342
f72ee71bf7f0ca37
06e01cf40735f6d2
e0f3debe1d26fe55
effc02f8032ee4ef
ee050403f5f9c9e0
11172bd60f05ebc6
073107fd11e00c4e
121512fe3f0000fc
ecf6f8eec304f304
0bf3463227f30ce7
ef16eec5d406e9f9
20e1cc070e05b8db
f02ccd2e12f30720
16f51deafa281515
ea1adc12c1d01315
17ee24e9e822f042
f42de61af8efc834
08e01cf50435f9d2
e1f1e1bd1b27f955
2f0b0a00e4ef1cee
d3e1e008ebd6240b
233f4f34f3f607fe
ee02c1fcc6cedaee
22d0e3d81efbf5da
d822dcbdc5f2f339
f9cf0315fc13f0ee
d6020df9f30ad4f8
12021a2e3826f0fb
e127d7fe02e32c1e
dae1ffced60c09ad
10faf628cce20c0f
10fc37d00bf3ffed
094206e0e4ff0c17
19fc16e8f91c04dd
1b3bf70509d9e906
2e0d0a00e5ee1def
d5dee006eed5230d
20404d38f4f507fe
ee01c1f8c9cbdbec
23e619344f2014d5
bce9f6f30ff7141e
0ced42daf927ddee
17e7d1171ee2ecf5
ecf711f53920ebb7
c914f7e9fe28d827
d80e050f0df609ff
f3e8ded0f1380a2b
42e912fe02112cf9
f403160bec000ffa
3c09430b0f0aeff2
ea4fdf01f9fbf21e
1e1304f81a4e24db
1a13ee050ad21c1d
efb2e3051136f224
ed32e120eef1f415
24e817354d2417d6
bde5f6f310f7131f
0dee44def726deec
18e8d01520e4edf4
14f5e90932e1e30a
e03ce90cd30ef7fd
f00b13ddffed15df
06f40015fdf0fec7
eb0d2a0b1802faec
cf06dddd2cc7e703
36a018edfb0c0bed
07f604c6d3e81c24
1ffe0a1b2456e5fb
e20704141fd6fe2a
25b922f9fe14f5f7
f730e117eb14dd1e
2508381c272df5c9
0debed0920d7e01c
fdfe451349f61fce
d9de02f11ceafd46
14f6e90733e4e209
dd3ae80ad20cf7fd
ef0a15de00ed17e1
07f5ff15fef001c7
3de3341bec05f02a
d016f5fc0227012e
03ce14daf1ff0408
0b45fef4eb2a1520
38092e111e160502
04121323e6d8da40
2d152c0a291b2fe9
e50fd105fcd91911
c504ffd7f9210705
cb05e9cef304e932
32f8e7dc092949f2
1634d9fadfc30cfc
e6091dfd233c00d7
dad3e9efeb064d1a
0703022f0d070ccc
f005e0d61ad9ef16
3ee6331eec04ee29
cf14f5fc0027fe2e
06ce16dbf1ff0408
0846fff4e8291321
40e817f81b1ffe08
f2f7cd04dde81122
04ea40f30fe80ae1
132503ede820eb08
1b261ae1031b1d1a
c9c72d20ecd8030e
1fd635e802220fc1
edfaa4f5ea042621
02f3d9e706102bc8
b7eee1e403b71ffc
0de82437f50e0717
021c00b117fbe41c
00ee0de0011a1afc
21380ab825f51024
0d11070d301016e4
df2dec14dfe10332
41ec17f91a21fd08
f3f6cd01dee70f23
06ea41f710e90ce2
112604ede71feb07
f9080a09ee2427d9
f80b06fae1d3e600
0fd23f0eea12f01f
f91acfb89cf9d707
39ff182be5051506
1de6e033f507ecf8
4201ef0dff0cd3e4
d31c1c11fbfb0d17
170a212d192a1f02
d6020d0dffd6d864
e3de0fdeff05fae8
143ab816f2f0ea1d
1c010f03eff4e4b6
c220100f02dffe39
02fd2f1c1c10ebf9
e3cddde3ecda02eb
f8080a0aec2329dc
f70b06fae4d2e6ff
11d33f11e911ef1e
f71ad3b59df4d604
0df42724ed3b0503
d104ed02cfcb1c35
41f82a24ebdf0fde
e911ed0fe40deb12
2a00def1d01acaab
efee090eb6debd22
1a1e18f01ff6e7ff
17040104ebeeec16
1dfc121527150805
0026fee6fb09f136
44def802d92928e8
e110e30e27d5f103
fb2f2035261ad4ed
ff2cc9dc01c6fb11
dbc51efd1407fa07
f1f3ccfe090dbcd7
0df52526ea3a0503
d102ed01d2c91936
41fb2826edde11de
e80fed0ee30cea11
e4ebeadf06190c2d
f4fd09fd13cefefe
11e130e71a4dfdef
1734f80e02f4f32c
2ddcf6311dfbfd06
af02fc240d00ef4c
fbf419fd22362adf
11f4fa1d02f50919
1817080b121625f8
cdf7fdc718fcf11d
2808253b54021ae9
b73895dc0cd4e2fc
3412e318e628f1e3
0a12edfef00c110b
01ff1710effc10ed
ffd3afdfef051031
e5eaebde05190a2e
f4fc09fd15cffefe
12e231ea164efdef
1435f70e03f5f12b
fcd351ed0502f403
0ab911d60a0030fd
ee1ffd11061f2aee
d8050e0813dbff00
21f81104ef19e7db
db39bfe7d8d0e20f
08db0625221e2fe7
cc1a05bde6fdb835
0cf223e110110902
f317c2da09dcf9e8
f3e7dbf1e8281ae9
ce06efccb4d93524
441a17fb0009220c
f20de0f42ffdef4a
20fb15d9f2e700e2
f8d4f211dfe5f21b
ffd352f10502f403
0eb913d70a003000
ec1efc11041f2bf1
d8030e0915ddff00
fbdf16f3e0e724fd
fafed1e7e1f0dd29
d4fe1f25fbf80805
ed08ebd107f1df0c
28d9eb0c282b35ec
c7b9142e0604f401
e9e80f192e1536d5
d40cf0b416d40b2c
08e42ae6260f1908
e2fbe91ce9dc0347
0fbe12ee0f0ceccf
0704e7dbf1c734f1
2d250133d23504f0
f103eb0147eef914
3b11eeea0d0be8fa
bff0c3ead8ebeef8
fcdf17f4e2e524ff
fafed3e5e2eedb27
d4fb1d27fbf80806
ed07edd008f2de0a
2107de28231bffdd
ce22fd1201e8ee0d
021007fe43350a09
00f6f8c122f1103d
15eaf731f449fbfe
d1e2d70312d50325
f0d91cf7fa2116c4
d1efe5e9e3d2cb0e
dd19141a4721f105
e523fb050bce0e16
0dd2dd0e02fde01c
fbf0c3ef1005aa06
073f22e7dbdd21e2
cb18f40eede6de24
30ef3812f1e20cd9
e318cbea0915f8d7
2008dc26211d01dd
cc20fc1203e8ed0d
011007ff41390a0a
01f7fbc023f30d3e
