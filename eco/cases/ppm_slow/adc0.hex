00e20cf1e5fbcfff
173eccf9d3c51a0c
0be6102b2110fed7
e7c8bce1e6fd0f17
fccee000010c47d9
0c25c2fed9f314d4
1cfd06fc29d5fbf6
f6dffcfe01fa1030
fd0327ae154e01c3
f026042ce4f30932
17f1e1d44d1e0105
3a2bd60709fdde0a
24e00dd630de0602
f30be3e426e82f04
28ee28fe0cffebdf
f339d933e5eb0714
fbd2f6eb3130c6d3
19ecfe2feddaf63d
fcdf0ff3ed1ffbfa
fd0ecc0be4f6170e
1bef17f235f1e50e
0425d60800e9f6fd
072f262af6f9e0e2
e9d7d301d50d0945
daf01d11251106e2
b70228eb0c0b373b
dba916fb2a09f4f8
d302a919070eeccd
01d6f9d70611eee8
da0e0ed900ddcf0a
11d0f6fc32cb1df9
f53adb34e4ec0813
fad2f6eb332ec4d5
18eb002fecdaf83e
fbdf0ff2ee1ffbfa
123c02bee70d350a
12f51be8303bf5c4
553a0d14e1db131f
11c21707d51e0908
f112fb29cc48f1e3
05f4f634310522fa
ed25e20502fb0831
f6bf1de61fedfaac
f9fad809f5121b13
24d62cf7210af7e0
0fedfdfe080e161e
0d0a1bd0fd29f9eb
bafddf1dd4e1d8f1
fcda1fd9250a06fd
f4f4fe0bf71e3022
262723f80137e115
143b00bee80e3508
12f41ae73239f3c5
57370e14e0dc151f
0fc11706d61f0908
2b12f71ecf1cc723
b9e50fdef010b6d2
1d1fe5e4e9e2f61c
1cf9edcfed130e0f
eafca90dd0ddf547
20e734f9150faf1e
dc331ee4fe181411
10054ce607e41ccf
f10ad80ade07fbea
00e508bff921f30a
da10ef12ea0727e0
0bd10de317f5e5f5
fc1924dcd505062b
20e22040211dfcbd
f90ef611d4fd0eed
01fcfef50d1efdc9
2b10f81ed01ec925
b8e80ddef111b4d5
1e1ee4e5e8e3f71d
1bf8ebd0ee140f0e
f76ce9f4050ef730
36d41df718340729
0313f010d3c5083e
240124f037d0f4f3
efeee0e1c1f0093c
def2072a06aeedb6
1a1ade2c0cd4240c
24d605eceaf51401
051cf60fc0f50626
fb19f4c11a1524f4
04cef72522093afc
e8e115f73704ea2e
1530e523f0f7052f
27f90c090905e6f1
061608eefbf81eed
14e22eeb2112f7f3
fb6ce8f5060df931
34d21df61a330828
0313f110d1c70a3e
240023ef35cef3f3
04270a32d9143009
f9ec0add3ffe2803
e00cea30f8b830fd
e4d81afafbe6dcc9
2be6ddf1e02636fe
0ff40fe50b0efcde
fb0bf013f44e11f2
10c938e358f5eed6
f43b12fbe00ff532
f5e31d070a062bdf
1a09e00515140013
1c0017d2f54abcfc
f540e0e4f624261d
1fdc0bf2fd3bfe13
05db12f3deddcd14
25f813171e3401e6
05270c31da153008
f8ec08dd3efb2801
e00dec30f5b830fb
e3d919fafbe6dacb
ea13d7121fc9151a
1be3e9e4f423e3f5
10f70acddc04de1e
1afe3cdb3b2b2ff0
331ee4de36170e12
42ef05e80eeb041a
e432f30dd7d207f7
0cf0f6ed08efd1e7
fdf2ec20ff140405
ede216d81e0300c5
1526d10ddb0ffa24
f7d920e936f3c4c2
1a13021be6f1f424
e511f7e11fbbcffb
dafcecd1c2fd3c1a
faac1fe41c1af337
eb14d8131dc7161a
1ae2e8e4f523e3f6
10f708ccdc05df1f
1afd3bd93c292eee
2808d200dfeb320f
f8f808d1010c1a09
08fcad47161a0d0a
00ee1fcd13fedef6
ddfe17e7bdf91fee
16e31d041d17d7e3
0c1f05262bd21c06
f6d0fdd032b826c5
11ec001af00e3c16
f3ec10f0190dbdca
0c3df7ebf315d312
f4dc07312e14e2d8
f8e7fafc0809c3f1
21de0922461cdff0
cc24f316e4fdd402
07c521df0bfed4ee
2807d202deec330d
f8f806d0010c1a08
07fbb04a17190d09
ffee1dcc12fddef7
3ef3c71a0f2130f3
0bfbf0be0df41ed7
f014fd37f40317fd
00c510051ff5e6cf
d5f5d3efd2f4eb2d
0dd0f60e030f0608
f9f70f12f10a00f1
0dd0180a1d24f301
e2160102f208192e
0937e3f3ff15d7e9
2708c908bfdcddf9
0c14effb0af3f605
1527cc04e4130343
dba136fddd09ccd1
1047ca39d10d1fd6
1be3e5ee4b01ceed
3df0c81c112030f1
0bfbeebe0df31dd6
f015ff37f50417fc
fec510051ff4e4d0
f226f131dcff410e
cfe01fa32706ebe0
ed1ff503def11306
4b03e8cf11eee9f6
fef3e23015fcfbe4
edd91f0e3be1f1ec
181cc8e0c8acfed1
f60af2071af320c4
cd14db2bf5f023ee
f8cf100b0e220dd2
2d35002219191734
c6170ff825f4d8dc
f33804d7ec28f21b
ecde13f11dd0ede9
f9fef1e8f11029ef
2cf900e2f325f5f2
f326f232dc01410c
cee21ca22704eae1
ef20f504def21305
4b00e7d010ede9f7
fb2ef50ef0f52344
be0f38f62c164b17
fe3e021e17091525
de1810fe370ff0eb
f111d11e0af40215
2fc604ce0d281bc1
cd20041ce41eeff3
c4e7eee91cf4f409
1507f24a1135361a
0fea19f52be9d304
da29e9fcd6002ce9
dcfb20fb0001bee9
f5e02afad0d81514
ebff16181836dae9
fa2dee00d9180d0c
13d412f403b9f81a
fc2ff50ef0f52542
bf1237f42d144c14
003e031e18081624
df1a10fd380defec
f329f60be4180b08
2bcedd62081beede
243ed70bd10128fb
e1cef8c80f17cc09
c807c71b02ebde02
08db34100feddeff
16050e3e02fb0919
01f60bd7fdf7d3fd
4007d1df051af32b
e3e8fdfb23fef8ec
02ddda00e333e524
14d131d31fdc07f6
05fc1bd2caf81408
f9e9feb71620d10a
fd230440cc030a2a
091df3c00609c907
f429f60be4190b08
29cde064091aeddf
263dd70cd10328fa
dfcff6c81016cd0b
3703f525f6443724
ec011811020ff536
0d04f1ff02fc13e2
05efe80f0ec3f3d6
0023ed0de4dc08d8
edf20ff80ceefbd9
0d15f609de1224fd
22e101fb151ef7db
fd0410c7ef09ee29
102fd3e0e30bf603
1532ff19faed25fe
f4cc30a435f70509
f12fee00cf234202
120215cc1a0d2dd8
2f42cd1fe8da1449
2cdc23c042f2c4ee
3701f725f8453822
ec021810030ef736
0e04f10002fc12e2
04efe9100cc3f2d6
011400d8deff1251
e3cee6e42c00e90c
e41805210cf02ddd
dce7c8360343c9fa
0712e3fed52f0a26
2003fdf70cedd3ea
1130dbf5ff0fe7f4
10d214c8e1eafc22
f7f90a05d61fd70c
daec09bb3205e8f8
1731ed1ad2fb0b14
0e1325ce13080102
db12f70aeaf74a2b
0a0538e1fbef1e0e
2429b20df11d14f6
d903e7bc27f5cac1
0214ffd8de001550
e1cfe5e52cfeea0d
e51906210bef2cdb
dbe9ca380542c8fc
f8210a10f02a321d
d5d523fd05f2cdfd
18f5db0b02270f2f
0c05ebe1f314130a
ea03e712e21e48f4
0e0e19faf22be110
f9fce241dc1cf60f
cddf03de1bc1e604
de2c172bd10533d8
fcebf7f147e1e6fb
1635fd3503112d53
0ed5461607fa31d4
324bfb06cdcd22ff
f00fe7e9170e2112
ff13d8f6f1f815d8
fcfde5fb192710b7
f9210a10f12b331c
d4d622fb05f2cdff
18f4db0c0327112f
0c05eae2f415130a
e9190af51fe8042d
e7d620d2f01cd4cc
f02fcc0bae1bfe24
fccb15210c2edd10
f10fc424f21f2208
d9d4e2d501f1e82d
0bf1b724080e2317
0c10efdbea98fd15
fc162505cf053701
d1fb141b30e8e0ef
130cef3fd5ef1559
fbed00bb04ef0301
0e203ef8e10809fa
1ae1f2e6100be51f
12fae0fbe2f8ff07
e1fc02f13af60e11
ea1a09f41ee7052d
e6d71fd1f11cd2ce
f230cc0daf1e0024
fbcb17200e2ede12
e9fccf35f1f2f40b
012e04ed11dcc2ea
f0012039e40b020d
f4e207ccf619d41f
181ce23fe52c0303
dabd20eefe0ff3ca
1ef23125d51b1708
e207f70322c4d4f5
11faeeef280424dd
fddfe3f7762706d8
e52bdd10f00cf431
f6ebf41af6eed609
3319f502fafdfb1e
d3a028f02cffe82d
d63be900fd07f3fa
0d1307f011f5c1f8
e9fdd137f1f2f40b
032e03ed0fdbc1ec
f0022237e40c030d
f3e205ccf719d520
fe15e90eee0f1801
e5e8f4fbc812f6cc
481eddfd013126e0
2d0d020c29d4e2f0
07f1f71feb4b1bf2
e6d31fed000ae3d1
420c2bdae8fbe600
3ff6ecbb03eee60e
0d3e0f13d9f3faf8
f6fcf613f715f8fb
ee260f0417fd2a0d
ecbe09cf1c0800f0
1c08bc20aae7f402
d7d6fed233c8d70d
eed6e41ac3152310
0ef70eb31116ccef
ff15ea0fee101800
e4e9f4fbc914f4cd
491cddfe023125df
2e0b030c27d3e2f1
1a160d39e4130c2a
ea0e30d70ed5e4ef
fbf5f206e2024103
fdd010cb15c307b3
1a330ee6dceb2b23
2fd0eabf1ffcee0a
f82ef106e2121237
cc21e30315da0a12
ffeafefeebfa2ce7
26f63df0ecead7f6
f2211236c919f8c3
d9d3f21315d1d30d
141ed134eacbeee2
e3f826eef31e06fa
26fbf510f9d3051a
e8e0cb0bf4d6cd1a
1b150f39e5140d29
ea0e2fd50cd4e4f0
faf5f206e2034100
fbd00eca12c204b2
0e15f6f7f3ff20ba
19faeafc2be8d2e7
0c27f603df210221
e3d909e114f4b920
121d1d11f22b0edf
01d0e8bd05efeffc
fb1d01390317fbe5
bffd03ba2822ebfc
f305e63bf9f3ef48
f4ef352233f1f6df
cc2c1505ff22e8fb
d3fb241dee3ab306
0b1af60fe040200e
cffad9f3281026db
24fae31102eb101c
0c1d13d505c4b406
0f14f5f7f3ff1db8
19f9eafd2be7d1e9
0d26f603e0220321
e2da08e113f3ba23
2a11f1e8f415172b
1ff6e6faf20f28de
140cfa1cfaf702dc
d41020d513ebd901
290deb060b3c50fe
00c500e21610d41c
e82bdc5a13f5f0e5
c5d1f633e80bfee6
2425fd36e301ef05
ecef18d11af8f6f1
e41417feb82ef2f7
e1d309f90c09b3f4
fbdfed06e10119e4
23eedc013100c0ec
101bf039e16c210c
f62cdedf1af9edf3
2b10f1e8f415192b
1ff5e6fbf31026dc
150bfb1cf9f700dc
d4111ed312ebd902
261707fa2606dee6
cb04f4b112d2deef
da0fda1fa7da22f0
fc08dce20dedf5e4
e6fe2408e62033f1
0bd7f3b50905b5c4
2909052bec373ae4
d3dadd020903fee7
1ce9e532fa2be712
f7c9f4ed03f0ece2
dc2f11f322070deb
03e10e074712c8db
31e7de34df2207f9
0c0331f1f011f920
371bd7fddf1a10f5
f1d9052412f7f817
271506fa2604dde7
cb06f1b110d2ddf1
db10db20a6dd22ef
fc08dbe40cecf4e5
142f00f51806f0e3
b81e33ee1df2223c
05f20243eb0c3c1c
f8d338e229f9db01
30efe5febdfd2a1e
11df11f40affd2e4
0719020be71f0d00
ce0208f0e719143e
f6030b2a0421fd2c
f300db192b06d4dd
392d3739e72a1604
1ac6e5bcf6dbd506
ff08200dff15e12b
09fb1d0922d3c41c
f31d23fbf2e34b05
e9f11dcdffd90211
162efff51805efe4
b92132ec1cf1253b
04f10443eb0c3d1a
f6d337e029f8db02
f61f00211b2408d6
e93715fb0de9e3c7
1015e517f21929da
c6c31e2cfc14e3bb
04012322cc1c0400
ebbeecb70ef90904
101e0b1fc146ffe0
b9fee4f421f9b100
11f3edf9b10e23d3
fbfbf2cceee9fd12
2d01100b0c07ffec
df04f40d06fee8e0
0c1af019ffe5241b
34de0cdb3c060123
d7d90012fa1b2d1d
eabd0ad3d3e9f5f0
f72001211d2307d5
eb3714fa0ce8e0c8
1114e618f21928d9
c4c51f2bfc14e0bc
0df8ee04c9364b04
dc12f1e3f5f90d39
f04405192d1f1bfa
e013c4ed09faf4f6
21f02921f0234bc2
1eff26ca1cfbedc0
22fb1d29ed0f2709
e2dbfc0bf8f7cb0a
032d0d30f4fd0df6
1feafd20240bfef3
fc090e1d09e50ed9
d3f621c724c229eb
10fefa2fdf3c081d
eceb2a0e040b25d7
324ec100e5141fff
ec02dcfa1600c41b
0df8ee05cb384b01
dd14f0e3f4f90f38
f34406182e1d1bf9
e014c3ef09faf4f7
ff061e0e04f7de18
dd04fbf20b1ee0e4
31ff531ce20dce08
f7d5e4ed24f2c237
1b1eff00db3f1cff
10dcfce730f625f5
2ed90d0eedf913cd
e9e009e1ecd9d6e5
261adf1cf30d23f4
f0d907a820ec21f7
5bf3e30c370a160b
00fc0014fc06edf9
dde6e42fef271c0b
0cc1f40200cadc12
14f5f11bd20a76f2
1ae80ef4ffe2d41d
ff061f0d04f6df19
dd06faf20c1ddfe5
31fd5419e30ece0a
f5d5e3ee24f1c439
eb1e0a1427c441fb
0930ecb12dccf900
140f24ffe4da0ffc
e0daf1ec16e0e415
053918ffe51f1604
e9ed0a0ada0ff7f1
d500090306e5d803
cbf5ee0d0ef4dbeb
14f7de0eec13f3dd
e8fbf6a401ce19e9
1f34061cd15631cd
dfd8f1ccfbeec9f2
0010f104041e20f4
d21c03c548d2d5f0
120def28e327170d
d7151b37e6ffeb27
ec1f0a1424c341f9
0a30e9b22bcaf900
140f24fee3dc0ffb
dedbf0ec15e0e516
e9fc0413f8181e27
e910dcf91de8e30f
1c0c2010091c1309
bcfaf5f2ec24df22
2321e624f4372c00
14d7fc170521f1ea
0acd23dcc4fd1cde
0dc7d1f409ea06dc
f80718220b0efc1d
ad0302f926be0237
ca153a44fc0f1afa
17d82eff05d1d3f6
2629c72905371f00
9eff19c21aeced39
f500f02cef0c02ef
c909ffe70819ef02
e9fd0413f9181f26
e910dcfa1ce7e410
1c0b210f0a1b1308
bcfdf5f2ee25e024
f6f40014e91d1807
fa0e33f2e20fe121
e91f010a08021efd
ec2615f1180ccbb3
1523213204281720
0ee148d7fed9e002
300d021132e1ecc0
db2eeedd24cb0e18
02f728fccc2a20e7
bdd0c1d43f1aef12
111e27f23e34fefd
09eaf1db18dce416
1d3d14e3e2172e0b
e5f61bdd21e807fe
1704194ce71e1cfe
cb05f71c05f7eb1a
f6f40114ea1e1806
fa0e33f0e310e222
eb20010a08021efb
ed2715f0190bc9b5
400b3ee10b0a0eee
f523d409dee3c119
f8f6f54cee2c2614
cfed3de91101d6fd
180dd216cf060106
dae9e7dc17f8adff
1f0e0119ea341627
1bded9ec30e0ed4b
2dfef52109f70b0c
1bf619ceecda340b
f2d92f1af417fb2e
eadb09f90aeaef13
3e120747fd2610d3
16f3d81bfc25d60b
03301bf8d407e1ef
cb0911fee8d8db0c
40093ddf0b0a0ded
f623d40adde4c21b
f8f6f84def2d2712
ceef3ce61100d6fe
39e9ef3e112e1cd7
161e05d01aeb16f8
f0dd1b48c225f225
c8f5f000d7d3cd01
1533041bfe29df14
f1d0f8002a12d71b
08f21722f41b00d3
d4dbff1808e5c826
272e21e439022610
1ed6f7031ae0cc25
1ee0352be61806fb
12e9f410f5e20bfc
e2e3ec48071d2de5
d216f4071403ea10
172fcf06eb051e02
a9f7ede91022ebed
38e7f13e132d1bd6
181e03d019ea16f7
efde1e47c327f426
c8f7f000d6d4cd03
36210d1e032814b8
d8f30c1518f1e516
faf31531133fef1a
efe60be0e4e51dfa
59f603fbe1020e20
26effefa2104e22e
260615fd2cd83fc1
e511feda02c0fd1c
2eef2b040f07ff11
1018efffd8e9e24e
32010337fffa1215
dd00e4e225d6de17
fef7f313c20f601b
f502eae830e9fdfc
e15ded03f1ff0b2e
fdf1e6d805d0fff9
371f0e1d052812b7
d7f40c1417f0e617
faf41730153ef01a
eee709e0e3e61cf9
fe052bf7e40e4903
06160fe0d3ecb413
0313ec34e5ef1b11
f3070afd16b6ecee
2b04432ff8e337fb
dae111a9f8f01d14
3ddc15dbe209f9f6
f9db08f1e1f915e5
1df52f3dd31619c6
f7ef11f827190128
0c010b0af409f7f4
00fcabf915e6e5e6
1222d60707410b04
dae22806d198010d
320105f4f30c14d1
f510cee4f2f2e91f
fe052af5e40f4900
07160de0d2eeb516
0313ee35e5f01c10
f3070afc13b6ebef
5ee83211e0043aec
f9ffe2f007e2f516
0c0afd1de0030ee5
06e3dd2af6d52116
0ae1d1f6053c1ede
e62d2dee09ed0320
0dfd061aef0f07cb
dbacfbc20af7bd16
fe0b04f7f5e50bf9
c80ed6d9ffd0d7e5
49153c3217031b26
00e9d8e5d1ebddfb
0118fd19f22b1fc9
f5eadbf50d081bf1
20afe62e090c0f26
24cc031419cdfe06
5de4320fe10539ea
f800e2f106e2f516
0c09fe1de0040de4
05e3df2bf5d62215
20f426ffc821f2fe
f115d1f4fcd7032e
0e0921fb1cf33830
0c05fc0a17e9ed11
2bd30818090c0f22
fdf7fbda15dabf0f
4ce90e12d411330f
0bf923e435d5081c
f10430fde2fe1e06
cfeff5bee0cd1d36
2d0ff8374512f6ae
fc0de4e8181cf038
0731f51af91716fb
cd19ee47ebecfeed
2f2ee81a10fa35f2
0fd4eeceebc6f8fb
1ff325fec923f2ff
f215d0f6fbd7042e
0f0921f91bf2392e
0c04fc0a16e9ee12
f5f9e7f8f7f9fccc
fd1de7f91b0106fc
2dcf37370f4c17f2
e52f1706f6d20131
0d04162ce1135ef9
f001dae5e5c5f0f9
c9ef16ee0a1624d1
cdcdf4def5fb17fe
2c0415f5eeedfd13
e600bfe201e6f709
50f6fff7f11a38e4
d6effa3710fbcced
ff161b1f02e2deb5
ebd60aed07e5f1d1
101a155ef62213ee
ece12ee2ebd3f106
f5fae6f9f7f9facc
fe1de7fa1b0006fc
2bcd3935114b17f1
e7301805f5d20331
ff3cdd101518fc06
00f601d61bfbdfee
22bb3ef3f627f22c
ecfcc8e3f5252bc7
01e60d16e03f25e0
bb0dd9defad9ec18
000afbfe45253be9
dbe6bbd3f4d91a29
292816e2d7fb12c8
f2191ad70a05e614
01111605ff1f3fe5
e719d50d13dfe629
16fcf208fa34d1d8
cae1ebf110e5d305
efe9e020f10a0e10
e0f90cebd912d639
023cde111517fc06
00f6ffd61bfadfef
20ba3df0f727f32d
ecfdc7e5f72529c6
20ef58f22b0c0bc5
e20b2fe500c20725
1ef12345f52e19f5
f425faeffeeae20a
01f62f1016e1f4ea
eaf8e00a2cdf24fa
45fb0f1014ea27e0
f3e1fdf1aaf1f6e8
531d1d25f823e016
f50cee29f40fe51f
3102f325e4060ce4
1cfd040508ccc638
f3e8df23e71b35ff
deba0ff52ed30829
022b2109f30c190d
0a33d7ec02dcd3e8
20ee57ef2c0a09c5
e20c2ee3fec20824
1df02543f62f19f4
f525f9effdeae20b
3cf13143271cfcf1
dd04e0e224ae12f7
140712ba1628fa10
f3e2e1caf500133e
14fc1508102816d2
ed02f31600ece4f2
0df6de43142d15f7
0dfb29f5ccf71c17
19ce1bfe122ef9f2
052de8ed4d40f8ff
11f9061fea5b24fd
02d6f0fd05f1e82a
46dcfb0c07082be3
efbdec0106f6ac07
161329fffcce07e7
e70ee4ee14efe012
3bef3441281bfbf1
dd05dfe321ad12f6
140710ba1728fb10
f2e3dfcbf500153d
4ef41d30e816f2e3
e9fadde1f1e5de1d
021f2bd43be21f0c
f4fce8e207d9d034
26d9e11002f115fe
c7eedafd11ea2d23
1df203210d0effe9
fdefd5e31e02d621
053f20ecf625371d
28ec0fdcf1f5252c
0adf390417011bf0
0ffae8244ad1232a
e5f2fd16dd352a10
cb1529f7d0e6f720
44d225001c260004
dd160fcde1d7dcf0
4ef21e2fe917f1e3
e9fadce2f0e5df1e
031f29d33ae0200b
f4fce7e306d9d236
3ed81720dc150404
df26c320118de93b
1100f43ec8ed26f5
c00adbf8dfcf0ed7
0f0e13150a3206fb
f3faf7eaf8e4d833
3de60b18271e28d6
f422060b1e0e1904
cd3e0f01131f1bce
f2e7f30bece3cd40
3410f8111e1b1a16
e5fdfbebf4dd001a
12f20527111f2b29
19f2f00715291407
f7dc0dfe04f90be7
e5f8b9f6ef233622
3dd6181fdd170404
e027c5220d8deb3c
11fff63fc8ef25f3
c10cdbf9ddd00dd6
210df316e110dce9
ce26ee0d3be6eb09
281ced060607360d
d4ded8ffe6f212e8
07fedf0de5ec12f3
0e2002e912a6c312
2d144406df2400dc
e839efd8e4f606f8
0416030137f50ad5
06edb6de01f01435
09a914f6410307c8
e6e6f12bd3cdefeb
1ef626fa2c1e04e8
f5e500e513c7bf07
faedfd4a160010d7
e30ec3fe1e000d17
220cf317e112dbeb
cf28ef0e3ae4eb0a
291aed060607360b
d3dfd800e5f311e8
0ad9131d271fedff
c3eb1cf1e30fb905
051021fde90a1c0b
efffaf2afde8eef7
37f3f5fb033624f2
ea1af2e7c3cee8f8
181a0cc0f8ebf0c5
cd18caedfe2c08f7
03010835e61bbcc4
0a28eddb0ff5fc35
1802fb52e91d19d0
ee3deeeae0b5d910
341737dd0c0700f1
0ffd1ecbf9ddde04
0c16221af52ff9ef
06fdee2ef9fcfd22
08d8141c281eed00
c2ed1cf0e310b907
050f21fce90b1c0a
ef00b12dfce9eef8
51fae30f1c36e6e1
d719142acbe7b01a
12cbf9320413eefe
e8f2e1e029ddeefd
fbef3017f6cef2ea
c60501f3fbf9ac15
0313310cfb26dcde
fbd5b2fdc3e9de0e
fe10fff52d290e19
ed3edc0110e1fd0c
020315f2103712e5
e102b9ecf8c6ebf2
f3ea0f2f221617dd
d5e10c180a24fd0f
17ef1a06fb07ece7
091607eb3c0a254d
50f7e4101d34e5e2
d81a152acae9b11c
10cafb320513eeff
e8f3e0e127dbeefe
efe0ea21fee8d504
f732d0e84eb2f70a
0be61815e80618df
f127dbd2e3d71744
e2041e1b0606fe1b
141cf509e91be51c
0221fc15fbe509ce
dc08171eede2100a
25f60e04f31a29fb
bddee61bd1fcf428
29132e1d151ae6e1
f30af9e9f0dedb18
e9152a3210281111
c210d714fcf7031a
38d6e9f521192dad
caebcd32dec1e8cd
eee1eb22fee8d606
f932cfea4baff70a
0ae61914e80717de
f327dad4e2d81944
f8e50a10102716e2
e415c2ddeb0d08e9
24ec011af321ffe2
a233fae0130f263a
27da0aed0c1ce30e
fe04f81c06dfef0f
0bef020d283d20e3
10dfe30ec20c1216
e5f212ea0a4100ec
dde9290205f81926
230e351af0e44afe
e825d5e2f7202d11
d4561d1c2e281bf1
e20c021032d5f03b
23ec22f508f62dfb
e125ccece7bed10d
f7e60b0f122614e1
e416c1dfeb0e08e9
23eb021af522fee2
a436f9e0140f2839
231e2fed290e3613
ef591503e0ecf508
02ee061f13100cf6
df0bfee6dcc6de29
18270cf7ce2229e0
cb0cbf00ebf9e20b
081e2be6210b05f0
2b53e800f8c0e83e
14e70df000eef6ed
c3cdfe0910cc2b0b
13df11200032c70d
eb19f0d2132d0f50
010a4823122e03c7
d521ddfe01221401
030218ee11fa2712
00f524e6efe50c12
241d2eeb2a0d3711
f2591502dfedf508
01ee071e130f0cf6
e00cfde6dac7e02a
101225040b46d1ed
d6c6ddf00621ec34
26ee162f251a091d
f21bd204ddf5f7f1
1dbe3a21390a36e1
f417f5f1f7c402fa
0e0ff311e521f7a9
ee0602fd0b04e3df
3719071636fc25c8
fb25d8f804000f58
18dcfe15fefff0f6
0d33340ccef5df11
0ef1130bff04d3f5
06e9d35821ca1913
0c053f0e0c130009
f325f7190ae0d01b
101125020e46d1ef
d3c8ddf20721ee35
26ed182e26190a1c
f31cd206ddf7f7f1
2305531809f401fa
d2eff30ef5cfe236
080afbecc72e00be
1df807e9e8d6c71b
35f608001025fd17
fc03b5e5ececf003
d20e09012bf101bf
cdfd10d70afa1c00
35d5f00ff409f3ea
d909f2dcf9e5cb12
f5e1ff112ee11eee
eb24aff8bee204f3
0ed918cf231ef004
fa17d3f606caed4e
20ff0ee623d5da20
0233f91f28e42c2b
2304541509f401fa
d1f1f40ff4cfe337
0809fbedc930febe
1df706e9e7d7c81d
f9c61b2b0aeb1bef
e804dede05e2f9f7
24d8f708082c06d6
da12f6f2fef00a09
00d834ea40e2cef3
030bf13afbf500fc
f7cd28f00b25f820
e6f9f0ea25190d06
0d0f1020480e0cdf
de09f6fdbfece80d
f20a2adbe82703d6
d6cb32d40faee32e
41f605ee2e09bfe1
e317d1f2e3f9dd2d
0005f920ecf5ecdd
071fad3306d5bc2d
f7c61d2a0aeb1aee
e805dddf04e1f9f8
23d7f7090a2c05d6
da13f5f3fef00b08
faae2beed5120836
e7041bf5d4192628
0a2ef248fb01f8ed
e609e2deea190f4a
25e1d5eb1dee0900
df14e7f1e4f21029
f40b0e1eec34f6ff
f3fac5f7dd05d513
21d230f5f33f00fc
edcff2ecfeffde3e
0a0b39ce262218e8
e6171b3fdfecf1f2
0ad23a254000edd3
ff1fd3ec0edefa3e
f7dd01e5fd1ffef5
da0ed223e8c40501
f7ae2becd6130a36
e7051af4d51b2727
0c2df549fb01f8ee
e60ae1dfeb1a124a
021d22f92133d7b0
fd0ced40ce18f217
120d3ed5150bfcec
2313fd09afe8ef21
0cd9212800041ddb
ee0fd7e31911fc04
21ebfafe1f2add06
d613dbe8ddf83021
f9e8f6f11f0d11eb
0341c5cff600e629
1f18e31cd420aaeb
fa18132a05f4cff3
1c05191af21700fa
ddfcd0e100b8b30e
3dd43be9fc040709
051b150ee20b111f
031d21f82332d4b2
fd0def41ce1af318
130c3cd3160afbec
2312fd09aeebf021
001adbe60b1500fa
ecda14f8e00d2f12
ebf60fddf10b26ef
fb16b5ea16d724f8
51f11efb11fc34c5
cd30baeff9dcfff1
dade09de381f08c4
dde8fa02d7280021
23d051fb32131ace
f726d7c4f7172a18
ded500f1010903e5
1112fc0d00d1e6fb
0fda1f16020f07ff
e62aeffcf7081ffb
1029261f3c08e9f7
d51319290bb3fa40
011adae80c1500fa
eada14f8e00e2f10
ebf70eddf20c25ed
fc16b4ec15d624f7
faf3e8051f480bdd
f115e3eac4cc1038
f7f11d2ff81c19d7
c513d60be1f10912
1301372901d5fb1e
f23dfcf3d0fa0a19
56053ed4012cfd11
fef2f8e803d1da01
06d5fe1ae20e0acc
2a17ec30e8fbe411
36e524d6c7cefbcf
f9f8f11afeee2027
ff1113fc4913d124
da51e617cb05f02f
dd06fc10f8e705f3
f905f119dced2316
f9f3e906224709dd
f215e2ebc2ce1237
f6f11f2ef91c18d6
c515d60de0f20a12
0bc224f32d27fbc8
0d310b1af30a3d05
1ef51fd633021218
eb090338e4ecef21
ec086d17f00720e7
dc33f0d0fd21ef09
13ad25dffa07091d
f5fee819140efc09
2ee620240f33e9c9
f909ee0cef002919
0100dbf3f3daeefb
00f5d114b8fcfd17
1df10b16ec382810
27f1f818d0c8185b
23f310311c2cf6d5
e2e900d8e9f70716
09c223f12e26f9c8
0f310c19f30b3d03
1ef41dd533001318
ec090538e4edf021
f7cd30163f040cf0
f43503d8c4f3fef8
16f12a170de1bfe3
f2f2e40e1110e205
07edfafd5fdb42ed
ca21df21e6040d19
0eb12ce50d0af5ed
ddfc0afa0fdaf010
caf83af8031feae9
d2f5f4c9e9e70611
e4c604e003290e09
edd82921d7e30f06
0efee1e8f8220ed7
1216bc002ef11d29
2df43d05111f10da
f4fcee2af5fb4d30
f6ce31153f010cf0
f53501d8c4f5fef9
16f02b160ce1bee5
f1f2e50f120fe306
0aec38cc2323fadf
fedfef0ffee6fa08
21e62dea4d2df5d6
dddcb620feeb4b14
34e034061cd904da
fc2c1ef0ddf90807
a8dcfa100f0afa0e
fe25f5efda09114e
24e7dbc90cfe1bf3
fb06f6ca29e4eb1e
f9c515e10104f9e7
100ec512ba08132e
1dceeb2613200cf4
ec04d1e30ae0040f
30e527020ef3da2d
fbec0b230afdd912
09ec36ca2422f9df
fddfef10fde6fa08
20e52ce84f2af3d6
dcddb723feeb4c11
12de0c32fa0946ce
1329fa0b24f02817
f0d812f1fded06ea
051827fdd1dd131c
f4de00f2fc0be0c5
baefe404180f1301
e1fe21e2490cd123
0c26deb9ce0007f8
09e545d42d09fde5
d40b1d1c04f6fafb
08e1f907ffd8d405
df22fb0bc3c5d33b
fdf951e93af007e6
e4dedff6d0c7140f
1ff241ed1a24f9f3
f20ef72d200cfd30
11de0e32fa0a44cb
1528fb0b23ef2816
efd912f0fced05ea
061827fccfde141c
fa160ef8ffd01acb
e63f39e9eade4408
1be51823000e2ec8
2925f126fadc13f8
06ee14c91d1216e7
e91cf318d7423716
210218ed1d1fdff6
fa27fa08efcf1405
3ae1fef52e18c7e7
e41ee420bfe71c16
ede02a0efe15e1e5
081ce2c1faf7e30b
2d1020efdc09122a
45130f18ed28d43f
160439ec201507e9
fafeaf02e100ff0f
fb160ef8fed018ca
e94038e7e9df4406
1ae41923010e2cc7
2a23f327f9dc13f7
e5eb1f1e1d1f16e8
ec0a00fbf305f613
d91cfbf10502e3fd
2721d427eeeafd2f
f1f4191508fdc60a
0c100adef70f3324
36ebf2edf62514f6
f636cc02cf0df1f9
3afc2effdfbe0dfe
ef18f02acde9df15
34cb5df52417f4f6
e6091d05a3f41f28
05de301e23061cd2
1b210834f5fe3236
fb0fd0cfd11ae4f2
d620c116d3da15fb
e4ec201d1e1e15e7
ed0a00fbf305f713
db1efbf10502e3fe
291fd529edeafe30
cc0331041a01e1e7
ff14ee27dc0c1600
00e013fa031df218
0cf10e14e7ee0d25
ffe61de609e404c6
1b28e0daf1131500
39bb0bea0607c1dc
06d4db24a7cc16f5
42d96adc311ddbf9
fb141c0f02d5df39
53dc04ebd5e5f517
ee1ed6020cef0213
e6d4dad826dbffda
e7f3efecf510f506
04e9152c2b1817fa
200e07fae7eaf546
cc0531021a00e0e8
0014ef27dd0e16ff
fee012fa041cf318
0cf10f14e6ef0e25
c0c0270506002c11
3efe292c1cf8183e
05cd31e62ae4180d
dd13f0f7e30ff50c
13f9000803300dc9
da34d92aee062717
2ff1ff00ed1807e0
f0e3db1fcaf2f901
0be002e91f0125b0
09fae708b6175c08
00252f090729fef8
1106e712dfcf03ee
fcdf2ff91a06c502
e03e16f5f1151724
52e3f9010fecf0f7
291fdd0dedfa340a
bec3270406002c10
3efc2a2a1bf71a3e
03cd30e529e3190c
dd14eff8e410f50c
0aec27e811f11dcc
fd1ae207121c10eb
e1ede3f2110615cd
2617f6ddfced0038
1ddff5ba1815dff6
ea43db03ed472904
e3ef21206cfc09fe
f2e0f21df3085e2b
f9041ceb293afcf0
e11bb32ec4d6021f
2a121f1bd7131fdc
1f06e905e9031f09
2dfb11d60002e3df
f929121112e02617
07d401e21ffd112b
073701e3cd0002eb
09ec26e610f01bcb
fe1ae208131b0feb
e1eee3f3110514cd
2715f5ddfced0238
f3c33f2c2e1bc831
ee0815fadd0a0437
16d702fbc5bf10f2
0a26eb272aebf213
ee3400ef31e2febc
bc0edd1febeff839
f301fae42021f4d1
ff33e22dd1f21b19
18f329fe0fc3dded
df3415fefce111ee
08f9fdce23fddd0a
0312c11acad6171f
f01f07222414240b
3212f313fe281d0d
13d213071913e819
142fe61fdfdf0821
f0c3402a2f1aca33
ef0815f9dd0c0637
14d601fbc2c10ff2
0c26ec2829eaf314
16fe200afb22cceb
f81cee4bd243f617
f0263efb1bfe1ace
2230eee0020dec19
08df18d60612e7f0
ff3ce50fdf023413
e2e409e8f1c42628
1940fbf6dff707e4
01e6f9ed1325fee6
cf12e4f2f003fd11
0af32adcf729deb8
1f000d260bea2206
4120032f1107dde2
014a351fc8fdf818
f1fa020851eac300
ee03c430d5e411fd
15fd2009fc22cbed
f91df14bd545f718
f2263ef91afd19cd
242fece1030ded1a
1d1b1c1f27e90a00
e1ecd3ffc12a3620
ffdfe2e20de9fd05
fc3a0622dbb61301
07d03bf12c22c2fe
f51c0f03faff151d
d7d303ec5a2315ee
071edd13f91c2501
00c7f00928d1d809
d002cdf231e2cd32
e7f7e8f2df0fd306
0c2cecf7d0f31624
e1d6e7ea05f80cf9
ffdbec26f01f0838
f3d32bc8e21af6e0
f5e8ca2ad90c0103
1e1a1d1e27e80a00
e0edd301c32c371e
fddfe1e30ce8fd05
fe3a0722d9b71300
eebafcb714fd01e2
2202d6f2ed09e933
27bd06ccfd07d2aa
002ef923ed122e14
070f2c1436caee34
303afc37fcdb1205
eff217eeea2216d8
f41ff0060729110f
1e073fe0121ec1d0
ec1a0307d90affff
e620350e08efee05
0c1af8f9f30f2ade
02f113035a0d001f
d9142ff5dddbd9ef
19f227e42d1cd8d7
17012303fc181123
ebbaf9b714fc00e1
2201d5f4ee0aeb34
24bc04ccfe07cfac
022dfa23ed132e13
dc10e8e03c00e6f3
0f55ed38e3010716
19ed1ecf17ece3f8
11ff0301f6153a20
fdeafb0f12d9e913
061112e9d45400de
cb1c12ea271618e9
cf1de8dcc9f0061f
ded0f4d91a4dd6d5
dcfde909f1fcf605
fddf4dec10e3b5fa
f139c32a08cef0e6
f70df3092e2c04da
fae1ea1d0e06fe05
eacdfae4f1e6fadb
d642e50a06082625
dd12e7e03cfee6f4
1255ef39e3020815
18ec1cce16ebe3f9
11fe0401f7153b1e
fcfeff152233e2fb
effd150af7380ce7
d42519cf3a1001b9
e42ae43ce405120f
0fcf16ee3ffec8f2
b51f08d9f9fd1618
16ce18f92bf5deda
eb1ac60ffd05f830
dbed0e330d28ed02
f40ef028f0e1efed
e6ca03e2dee3ee04
49ea05f6c74b09c7
fe10fbc6e5fae5d0
e030f812e7efeb11
e3dd15d51904d5fb
3227e726f50e181b
fcfeff152432e2fc
effe1509f9390be6
d52717ce3b0effb9
e62be63de406120f
14fc180f35f3f4e3
4b142515dee8ff31
05f80fc5ef12e3f2
01290523ad141915
e4f409e124dc05e2
e73ccc1105fa1130
230c05bd05edebf2
051f034b12ea1714
eae838360108b3ef
1efbc602cc0837fa
13d4231764f7f71a
15e8141dfd0524f9
d9d012f1dfe508f3
f6250410cbdd04fd
3dcc1f0905defefc
10f52a0a1701e9e4
14fb190e34f1f3e3
4c112613dde90131
05f80dc4f013e2f3
03290622ae171a14
d3972608fbdad600
fee3311b00f555f9
0b0c32fd1f39d5e7
eb1dee45e31ecf09
cffc17e1270d12f3
f5f4e935d3171d07
f9f2230312e6fbdd
05fbdc1cd611eb16
feaafafaf7061703
fb11c404d9f714f1
08ed02e714edc009
f4181912effe06ff
14f8ba11e6cffbe3
1a04d00ad022f919
05ead3fe0f24e702
2934db23e7e9502f
cf982607fadbd601
fde3321a00f555f6
0b0c32fb2138d4e9
ec1ef046e420cf0b
fdc642151a2907f5
fe18f9f4c810350e
e0f5e5bfeefae222
062bfe4df8f8fce4
fae9ea1237d3040b
e223bb0ecb0423f9
f8170fdc18ecfff9
ffe0e613bf134708
10da180046fdf9ec
fb19033556dd251e
07e2f0eb2ed3fddb
fd04152ad4e60f31
14c9f81c0bfaf3ef
3cfe152bf11c0f05
f2ec14d8e6f019e3
330ad1db17fe3b0c
fbc642121b2807f5
ff18f9f5c812360c
dff6e3c0eefbe423
072b014df7f8fbe5
