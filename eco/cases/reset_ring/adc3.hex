0ce702f7023deefd
1c0ce41be4002311
01e527d7c01504f7
f313ed05ddeef1ee
03dee3fa2ec9f6f2
e21eed4cdbf2e1fa
070eefdfd6cbd6f2
d43bfbc1dfeae7f9
e6dc1110501d1bf0
3f1be438f2ef2413
0f0415f02ecdd2b9
1828b244db1cf203
14f9331814fdbaf3
f119f4e4ecf1fb36
0bf409fe1e15c2d5
d02fddfcd90ee6f0
d813000e64fb16e0
f42aff3a19fe4010
efc230d5f60fc7d7
f71fd7290e2512f2
05e720ae261301bc
f80b0130cce9fd0c
00b7f4ff28d10ff1
ebeaeef7f4b3f904
fde903010e09dab9
230bed09fbea2e1b
2b22340904230df0
131de5fad61813c9
02dcff1101d7d2db
1d090beaca160b00
1cf606f6ed15fefa
cf2eddfbd90de7ef
d812ff0e64fd17e1
f32afe3a19fe4011
f0c131d6f60fc8d6
011cf4dc062600f5
f0cd061c190213e7
dafedaf9c7f21dfc
e5100106f7eec502
f5ffd9f2eed5471a
310a1ec720d00000
fc2cc4351ff31226
03b110e61bf1fbe7
21f231f0e8093837
2b101ed52b05edf4
1416d730c19c0442
01e505ef2eed1711
e827100be5e3f6e8
f6e30eddd2e4dff5
3118d508d50fe614
15cffaee131408d7
011cf4dc062600f5
f1cd061c190313e7
dafedaf8c7f11dfc
e50f0106f7eec501
f31a0a2dbcfb2d00
14da06192c2600e5
0209dd1ce7f2ed23
01eb0a0c2201eddb
fd04cef8142b05fa
faeb5cee0024e2df
fb1ddcfcd0cea427
e4dd0eb908c7ee1c
cf2af308f9ff1ed2
f8c113e50bec10f8
ee11392900172628
f3d419ee1143d8d4
e7e2c9faeedc17fd
dcf2f0351203d9d7
ef0f102dc7391b19
ec0f08f1fdf5eaee
f21a092dbcfa2d01
14da06192b2600e5
0209dd1ce7f2ec22
01eb0a0c2202eddb
1a0d0010eaf921fa
1ff2f1b30dfbe1e6
2a1af017ef031334
1eeb10ce242f0e07
1f19c80cbbf2ff14
12f4f5ed10f8c7ec
f1f9ef472cfdfffd
110b0016ee0b01f6
e453ecec0bda3124
041c0de11c03db1d
fd37ebeae61f2225
bcd8f6f5160cc4f5
c734e90abeedfa29
210a0d4424bc37e3
2d0bcc04e11ae828
12dc34f4171b0c0d
1a0eff10eaf921fa
1ff2f2b30dfbe2e5
291bf017ef031334
1feb11ce23300e07
0827e1f8e11ff81a
10edf8d3330812e8
0a4bd2f8f1193607
cfefd73d292afafb
2805cf040a03fdf9
22b918bc0cf828ee
08ecf212e70d100e
f2c33619030fe5e2
3723d804d7f507f9
0ddbdfec13d900f2
d50efee5d9ef09ff
0df9231dce01e9c3
ebdbf32ae9e907f0
24f200ee401fb0e4
04eef543f4d32922
39f41eb70fe2fedd
0727e1f8e01ef81a
10edf9d3330912e9
094bd2f7f1193608
cfeed63c282bfafb
f20a241aeefa1706
f6ec04ff0922f9de
f42f05f6ddf80524
020813ce34e1dfa9
00d3e7182b0a1f28
07e21a0c1501ff00
06f5e1dfc712eace
2fd3130c23033417
f80b04da00052c1e
d60112c33503fe02
f645bd3ad9032427
f1c92a0015e7f62c
0ff5cd25fd040161
1ed8dcd41b310d1f
0918fd1918e53813
10c829141e0bd7e3
f20a231aeefa1707
f6ec04ff0823f9de
f32f05f6ddf70424
010813ce34e2e0a9
effbb62110ec17eb
feec4acaf5d9dbde
e1f8fb33e5e7261b
08f1060211feeb12
0914e727f614105f
faef0f1d211bedfb
000df720d9f8f100
15fb11f7f6fc01ea
3c48ec20e00a1402
ebfcdb231803f8d9
f02f03dfee2df925
6405d8eaf608ed14
211b0825bec22d3a
f7ef05050ce4f717
1117e8eeb60de20a
11ba53f3183902e8
effbb62011ec18eb
feec4bcbf6d9dbdd
e1f8fb33e5e7261b
09f1060211ffeb12
f90ad711d6040de3
cead18b22af7d102
e73903e9ee0d252d
e5dbde2fe12be8c8
0749fa1efe3b0cee
02e95fcc2aff0de8
0300cff4e010062c
16d70fd3372a010a
20fbf518c6e90856
08faf515f3f8d51b
ef09e9eaec0ef3f7
1206f2fffd22e3c7
efc8dc11cf0104e0
36f409f70dfb03ce
dd13f71cfdfdfa0a
dde60fec0126f7e6
f90ad610d6040de3
cfad19b32af8d102
e63903e9ee0d242e
e5dbdd2fe12ae8c8
ea13f637f03312f3
1e13f1fe1a02d4f1
df1bee16e6b5f908
e4ee5bf6ffedc1f5
27fdfc0c0f10ed0c
ce0712ff2a10b0e1
14f70f0face91b25
17dd1e20f2ff01d4
1e2601fadd0ef804
17fd02f71205dfeb
fd200af52627fcec
04ef35e73a230afb
b208be00e8ec05fd
e6eefadef81d08de
e64ceef2b0fadd3a
04b40ab7fef1f1e6
e913f537ef3312f4
1e13f1fe1a03d4f0
de1bed16e7b5f908
e4ed5bf700edc1f4
141fc5f8eb0b0504
f90611080bc7ff02
1544d2e7cb27f735
2aba49e70d2200f3
d8fd2727e5ee4c11
111705f21e14f63a
0935d501ecd63e11
d2f11bf548f8f1cc
2018e1222be7ebe2
fbd0dbc90b10fe05
e9f00bf5efeff545
1af4f0ca0c0de9da
f826d912eff71913
28040dec27e9e5e5
431f0802f3fd0f25
440b1e1c0efe1aea
141fc5f7ea0b0504
f90511080cc7ff02
1445d2e6ca27f635
2bba4ae80c2300f3
1c0c0a13d1e10429
16e5d50507dfca26
04350de8f9d5cff6
09cf05df040201dd
cc02e4ffd81cf344
1dc8fcce31ecc5d7
04f0ef27cde0e92c
e70d0b0306f718f4
1127ce19baff35f2
d7ee34ee05f9ebe6
0505d7e208fdfc3c
04fadbc9f3f50cc9
ce2bb610e4e62711
fbee2f263b1cf517
0d24e31b00f84c04
23071af6eaf9fd2b
1c0c0914d1e00329
16e6d50408e0ca25
03350de8fad5cff5
0acf06df040202dd
150f10fb1ffef93a
10df21d42b0bc006
f914f206fe110b1a
2de319c6ef03d0f0
5212f726cde905fb
dfcf3dd3280d141d
f5f8f7e2e010f6f4
3bf907011cf9e416
f10df809c50d531d
f30834e022fc02db
fa13e20ef0c7e101
fccc08060603f9b0
de12f923aae1e234
dedae40ade1807d5
ddf40ad7ec153ff5
16d444fff7e70fec
150f10fb1ffff839
11df22d52b0cc005
f814f206fd110b1a
2ee41ac6ef03d0ef
f1011f311006e01d
0acd06cd1ee7c8fc
d11b01fee1f82107
c9c0e7230b0d2de2
1529b340d0162d0b
200911042afdfb01
dad7ea00fdf0f32c
05170c3f0efbed0b
f6050210fa2a1f14
1eec4505f917ee08
e3fdeb18e91b0731
06cc16e80a11e115
460fd40bbc24fb2e
f0ceede60e23c7c9
1d31e902edcf0c05
24e12ae71f4621ec
f1011e320f07e01d
0bcd07cd1ee8c8fc
d11a01fee1f82108
cabfe7220b0d2de2
f826b914ce180246
413029e8ff2a0bf2
2319030eff07f612
10edeef122fa1aca
11e6d10feee51008
4bfcf0ed3af1ef0d
09240f18d51121fb
15c6ea09d726dcf3
2736e3f0fbd713f2
f7ea21e91fd7eef5
0beddeed01ff5105
e5fc231a062c29b0
f411e31b260f0e07
07b738151908e7f0
fc150e3ec115fc14
09cef7e0480bf305
f826b813ce180146
40312ae8ff2a0bf2
2319030efe06f512
11edeef022fa1bca
fefefc2fe91db51e
0be3f1e8f9f2fefd
d5363225ca0cfd26
060c07ec23f0e3ef
d8f1bbeafc11e91d
ebee1204f6eff013
251911e3d1d21c22
d6bb36e342d10bf1
181ddb1ef49f1d1f
10e3e60c0708cdf7
d7ffddd5d1f6010b
0fea17f60e35f9f9
fafdbce3da132141
f5fdf1c71509f7e7
0126e8281c012408
1ad341e60413cb14
fefefb2fe91db41d
0be3f2e8f9f2fefd
d4353126c90bfd26
060c07ec23f0e4ef
0ff20331ef241a29
e2d1f1fe420b01d5
c5ea0c0506220323
fce2450913022006
f827d3dcd409061b
11f30e07f62b24eb
f32e2f08f2f22e0c
24d1480a100ff22b
060ff21ee90f0848
4dd509a04113fe01
1409ff2cd2f2190c
ebd3ec21fd31c1c1
f420d51aeef42e04
fee919e9ec0415f9
2bede3ebf2f900d2
f9063cf516eae3d6
0ff20231ee231a29
e3d1f1fe420c02d6
c5e90c0505220223
fce2450a12022006
fae02204e81bf335
f6fb34f61d0ccb0b
d00e023f15c90b09
320bf00b0036f0dc
2634bdcef626e710
08dafd00fde00ab4
e720baffcd080b0f
e9bd1fdf22e7cdc5
e813031d020823f2
0be232111cedfbeb
f229050ab7fefb04
feeb30cc3326dde7
f7fb03dce5c5060c
e7fa0b02e0200215
023ffc31cf12d2f4
ec0d11d40900c7f0
fae02204e81bf334
f6fb34f71d0ccb0a
cf0e013f16c90b09
320bf00bff36f1db
e71ce90bcdf6f0db
03d833eb0614d602
06face1b15f834dc
06d83ce72b30d6e2
e716210fbef0082d
28b200c4f5ce07b3
eae305dc0a301105
04f716f20af2f2cc
05221c1ce7fef5fc
f8e21915052904ff
023111e2d1f8e432
18f2fbf50bec06fc
04faab2cd9ae2051
17ed0ce90bfdfe1c
2ef917dcda161723
e9f444ed1101f1f5
e61be90acdf5f0db
03d833eb0614d602
06fbcd1b16f934dd
07d83de82a30d6e1
d718e9d3cff1c10b
f53113eb28fa12e0
eb17f90f13ebf5f0
d2b43acc1ed7e7e3
ec2c0c15cef52304
06d930f2fc0ae129
0006f60af9142a05
21dc0710211ef1de
3a58d4ed02f73a2b
f5ec1cdee6e819c9
07cc01ed02000104
16110e0535ffecac
dc1cf51d28eee309
f2f913cb1c1ee61e
dd1508f9bde4132b
0be113de3e02d3eb
d717ead3d0f1c10a
f43113eb28fb12e1
eb17f80e13ebf5f0
d4b43bcd1fd8e7e2
fa38d80fe5ec2c3b
2713feeb04e2fdfe
dc2602f503230261
e923fae3dceef7d4
f94be6e1e6faf5e3
e5f5f1eb0eff11fd
fbfd2bfbd3db0129
13d841e01e1a0bd8
f0f7bd1ff2060d0a
1afbdff8f92a0ae8
f930f3f8b2f4ea11
0002141b080b0908
2727c82bf7055812
e40029013231bcda
0929ec0bf10800f9
30d729d634efe63d
f938d80ee5ec2b3b
2713feeb05e2fdfe
db2602f503230061
e922fae3dceef8d3
1617ff26ea0f1128
150a111e3be1dee6
e4e8e807fbebe218
1ed506de341109e6
fb1ed9ea1cef032e
1adbfa27dd04d303
ce0efc1bf7eb4aef
c4d519f9f50f15cf
f43ae14503ded217
1403000448310bcb
fef524190232f20e
f5bc37131119ef15
ee31fc2eca3f13f4
dcf717fc1107bf11
12efbd10b1ef0d2e
15ef24f81312f2f3
1517ff26ea0f1128
150a101e3be2dfe6
e4e7e807fbebe217
1ed607de341209e6
e623ddf497f82d22
f7f2ffe70bf0eff7
df02d9f6fff10b1b
0cfbf1fcfa06c6a7
19eeefeeffe816fa
faf5162402fc2d04
c400dff0d2f9ee0d
fcec1cd42416111d
edceda3bf82b22f4
f60d0d1c0bf3f7ea
ea67f40fca0df627
0dbafe021f34fdd5
3820ed1203ff1011
f4eb03b42f0cddc8
f24cbff002e61e0d
0bf3f1c0ed051a15
e523ddf397f72d23
f8f200e70bf0eff7
df02d9f5fff10b1b
0cfbf1fcf906c7a6
1d1efe0c31ef1418
0cee1cc01edad3d9
f91c34fbb6fe07f6
1df612ba2132cfe3
06eb23cc0e16f3f7
f704210112dee9de
e10ae80ad8f11b14
19e02e204330f1dd
e9540029d8f2e61e
facff80e09d706d0
f3e7a016b5f22c0e
02da2bbb110007ea
fb2be617f00004fc
e0053e0df132e8e7
020310ee17f1d6f3
1ce0180e040001f8
1c1efd0c32ef1318
0cee1dc01fdad4d8
f81c34fcb6fd07f6
1df613bb2033cfe3
2826e3cdd700e419
00e02aed2e41b8d3
f6e9ede7faea0b11
17d700e81a1719cd
d8ee0a17ce32f6dc
19fcf2190218f7e5
031fc92d0c2d010b
fdbceeef19f4db02
dfffdf1fdd2bf230
0ff71dbfcf1ce817
fde70531f8ed1321
ec0d082d2b011fb2
f634d8e3faf10537
17cdffcf0bf9eaf9
1317c713c4cb1ae6
ffcb1f031802d60f
2727e3ccd700e319
00e02aed2d41b8d2
f7e9ede6fbea0a11
18d700e819171ace
110a0418d8d4092f
1dd73dcffd33da0d
261fec04b307eee7
0f16f2e91c18f501
f10bd704bf20fc14
da0427fb2ddad1f0
0009c82d1a2ee811
e2f30e04242d02fc
f633dfeedeefef3a
1cc12031042d0bfd
c6fc30fcfcfaf926
1ad11ad0f2fdc6e6
fd00e517d8cf072d
3b08fa0b241001f4
354af406273c2707
1ef804f0faf2dfd7
110a0418d9d3082f
1ed73ed0fc33da0d
2620ec03b306efe7
0f16f3e91c19f501
dd3019e10800e913
1cf801e8ecffe5f5
1d4a09ec00de010d
f1c813ed18fa1cd6
cbf7e41cc9d73b20
0e010bfb272af7d4
dc2ff211f107e32c
f91938090ccb02ed
060adb13ddf21b18
f3ff04dc33e62b17
ef59e423a6d41725
deee16d20401f206
04f1ff01e9293316
1d2f0f2d012fe909
2700ad19ec0f0e3b
22be09fbeb17de1f
dc2f19e20800e913
1cf802e8ecffe5f5
1c4b09ec00de010d
f2c813ee18fa1dd7
ef11fbe3c2aa0001
19d420fa07edffe5
fb27ca10e0fe0bc4
25e5123028e60ed2
1005fb0f0aff23ff
0be8f6ef34d6b1c2
2f00171df9fff90b
20d9fdf704ede3f8
e853da14fcc101fe
e8e103d704140dbb
11ecce26f624310c
e5eb1df5172d05ca
f8dac6ed07f3df41
2422240d201f0720
df2bfc24ec311cfa
03da01ea271e02d3
ef11fbe3c4a90001
1ad420fa08edffe5
fa27ca0fe0fe0cc4
26e5113028e70ed2
e91fd2e8edef01f6
14d4ffbae4dd1116
05fbc1d6c6eef81d
da1c0ad20b0a18fa
ef2be7c3df131c0b
ee11fc20c1edf2ec
e212d82df4d9114a
200203e50b050ba7
fd12eafec8eae904
e6edf4eb7003c811
160514fa04e40d12
26db2010250be9f7
f32ded0cbd0a1d09
10ef11b6f203e6dd
f04af43b05070f19
06ee30120f28f5ed
e81fd2e8eeef01f6
15d400bae5dc1116
05fbc2d5c7eef81d
d91c0ad20b0a18fa
1c2afcf3100f1e4b
f2eb34dadc14d50f
0522dcf2fec80afc
1af629d426fbd206
2ffdf52ecb03221f
0bb9fdfa12ec200e
1128a9f4f3eff532
3bfd2e1a35e6dce2
def6ebefcedee213
ff1025c81dee1f1b
c8f9f6e407e617ff
08aad0c91bf4d2c4
fa031617d012050a
f8d51f1b161af0c8
e2f61a0107e6f725
fdf616ed1f121b04
1b2bfdf3100f1d4b
f3eb34dbdb14d50f
0422dcf1ffc80afd
1af629d526fcd205
f8ede72806fdcd09
332213131a2508d3
08360dfd01f12c05
0bd60bd036e6d8af
0116b5eb0fbc2c12
0ae622171fe1081a
0207cfdde510e605
17db37dff9e7ccf9
de30f5d5f21b1945
220409ed142a03ed
ce18db04e1052515
d4f9f4df0a08feea
3afef300d8d1ef21
0ef5eeacfc130204
2531041dcfcc1bfa
1ace0aff30cc09fd
f8ede62806fdcd09
32231314192509d4
07360efd01f12c06
0cd60cd036e6d9ae
2310cd0123d9f7ea
22be01d7031e01c1
ef070ce8c7d00314
1be714ddf6e2f3df
0dfcda2303250c49
f0ee2812222928eb
f9d9f50ade1c142d
f3f002e10ddad7fb
fc11eae9c9362304
28edfed423e8f131
ae13c1120ebf2a24
dfe237f51d250428
1e0dfdeee7daff0f
ffc8101b1a1820c7
e706030a0c00fe17
11cffeed4e01ccee
2310cd0024d9f8ea
23be01d7031e02c1
ef070ce8c8cf0314
1ce714def7e1f3df
1dfdaffde4f9e41a
f796431bf61bf9e5
d6e8ed0910ee2a19
22e62bd03013edf9
210ff3ffefff1df9
010f00274120cf9c
e0e6dd15ea2af51e
15cd1cfb0739f3de
f62f173be8ffe00e
27de07073a044b00
ed1ff01c06041e13
f4e3e9ee1feaf60c
2433210308162a33
fcfb24051a04f3fb
e4fd0a36ebc503f1
0b0a2f1209e6de01
1dfeaffce4f9e31a
f996421cf61bf9e4
d6e7ed0910ee2919
23e62cd13014edf9
01142211f515ee0f
f0ce352213f1e6b5
f60c030fdd2711f3
1bef03ddfb23f8cf
f5defcfaf5f3dc3e
1a2516fa4fb717f9
0010e2e7c1e4071e
e9c53fcfd81df7ff
fc08031aecf43c0a
0fd82af1f8f512da
e509fe1a15b501ef
eadd26d009fa0faf
fd26ec09fed80a1b
12e22d38323ac92a
eb26f309ce00fcec
13f408fa25f7c2ff
01142211f515ee0f
f1cd352314f2e7b5
f60c030fdc2611f4
1bef03ddfb23f9cf
f82ec51f2e08faf3
1cfd07fce31af0eb
d30cd902eaeaea31
d8c72b01163ab1ce
e0eeeaf4cbf217fc
ceca0fe52b2419dc
d7d0de00db230b03
01f30623241cf6ec
2b32f6fae2f7d7f1
02d12806fcebf5c7
b11f2d13d141243a
fdf4ebee29eff6ed
0c1ce62cfcfd0805
14df33eb24201412
1010f501ddcc09e4
1a1708e2f4f1d8be
f82ec51e2e09faf3
1cfd07fde21af0eb
d30cd902eaeae931
d9c72b02153bb2cd
11f8dfd2eaccfb19
2225e21bee351e01
010c1011c2fc1215
46e208e727f3320f
1012f819f8d21a24
20d912df1ddb0af4
183ee92805120137
f3e536e42eeafdd2
ff19d3f61de50224
03ef0fec36e4be1a
17e0ec0fe42629fd
0add2428fd34f3cd
dd532105efc21544
ec0b4bf4171003fc
df23bb0be4070f0e
15eeece70de2e510
12f8dfd2ebcbfb19
2125e21aed351e02
000c1011c2fb1115
46e309e727f3310f
ef12ff22c5071020
09240de137082a15
f617fe06f7e11527
4e210cf61b0adb05
06e40a0805ed18ec
c3ce0420e70f10cd
cff5de29050bf608
12e812de1f08e1e0
f10ed8fd01fd3af0
efa40bef32fd00f7
ec3a11fd08c8eaf8
f9eaefe2551a08ce
261bcce10711ef20
efc52ad61df0b7f7
e5fcc0db0911ee23
1bdc3a0f1b12fdb1
ef12fe22c5061020
08240ee137082a15
f617fe06f7e11528
4e220cf71b0adb05
f703ef07b6ce11ef
eae42b12f80dfce2
e357d808fae91e19
01ea1e0226f0061e
f60aeaf1f83a250f
09ced5ee163120c9
ddee1efed7002d29
f21028f3280bd2ec
f3eacc12d3070626
edf311ee1be00bd0
1704050d06f0d2ec
181127e25ae00cdd
d248e6f506d429ef
3a00ece0dcfe0ed8
0521c60241e511fc
e7c215ed2728fad1
f703ef07b7cd11f0
ebe32b13f80dfce2
e256d707fae91e1a
01ea1e0226f1061e
d208d3d3e50d0903
05dd27eaf302ffec
d6280f0b00f82628
06fdf0f108f0dbed
0633ee02dafb1012
3aeb2c002c1ed6c5
0af90e2aefddf529
b7f6f9e63813e01b
0135de33b509ede0
2ee31f082a16f9f7
1402e802e328da47
57f428310e3e05bd
2827e103f0f30823
10171607efd4e023
0efde9010707d91b
f3da0bc2e93fee06
d207d4d2e40c0903
05dd27ebf302ffec
d6270f0b01f82529
07fdf0f108f0dbec
1214f458f50fe548
cbce1b182105aced
0a130e22fadb141a
3d080f0017360b10
e72cfbdb0aef3230
edd63fe81d070ce4
f6ff2501c731e6fc
19d013141b220a0f
ea4a05d1f3d4ef16
3bdc0fe1fb07dfe1
0b08d904b4ea1a0f
0dfd0bf2ee1dfcf9
10e4e013e9062cf5
26e364ffeadc1eed
0201fe08e80b0627
071d1ce22bf708df
1114f358f40fe447
cbcd1a192105acec
0a130e22fbdb131a
3d090f0016370a11
151ed306f409aee7
07d737ff1121f8c7
e30ff8fef1e3240e
0ade471c2016f8fd
afe6241e0212f4e2
0ff20b031030ddd4
f62fcd35e20f1226
f3c32ff818f6e3f5
291902f9b1bd1a0a
f4df45ff0cefcdd1
f609130ee4052331
04fe0bbe0de320e4
d70001ea24ed320b
27dd20f11ae6e8c4
1e020bfddacdd71e
0610ef0702fc1d22
151ed305f409afe6
07d737001121f9c7
e30ff8fef1e3230f
0ade461d2017f8fd
1b0ecc09e7fb1a3c
2e16f5dc1b0606f7
e61eaffae5f2f510
00fefb1eeaf100fa
e8eb2be2e90ae9d8
f0fc1a24e40905dd
fc25df030b153f2b
25b11bc92433e0d9
1a210e12e1f71102
46e205fcf90d15fa
0f27ec43dbdee80c
10fc13102d1edaf0
32360debca102c2f
e80724dc48fc08ec
0a1fe21a18c6ea13
550046fa15e7ecea
1b0ecc08e7fb193d
2d17f6dc1b0607f7
e51eaff9e5f1f510
00fefa1eeaf100fa
110bd4010027e720
0af313fe4ede0a24
eaf0f00efcecfb0f
3efd20f1e439e7e7
19311eeae4e22231
dce11df0ee1de5bc
1720e414fcf9fa22
fbe92323eb1cc7cf
d022012ac5211fbe
fbef1d3a4815ede8
fb4edd2af2f0d641
f6d6edcd0df8d823
e91401fc07ede60a
ff0804f42bfde5db
e6fcdc18d901e808
40143a04181e03de
100bd401ff27e620
0bf313fe4fdf0a24
eaf0f00efcecfb0f
3efe20f2e439e8e7
f4480d05d3ff0942
2fedfbd809ecff0e
f0ffe50503deecde
34d40fc5e83ddbee
08e7cafde1f1f5f3
31ebe2082b0613df
0f15e519fde84d13
0fda31f6fbd7f3f4
ff23dbc8bedcdf21
02e532141bf0fec0
340ce222c3d613ee
e20f0110fc00dfec
2a1e1a19f8f0f92e
fefd42ecfc061fc6
cde9ee0e0efa1c30
2dd2101442e5ef19
f3480d05d3ff0843
30edfbd809edff0e
f0fee50504deecde
34d40fc5e73ddbed
cf1cfefae51a2b0f
f19c060e160c31e9
0920f2dac4e7e7c0
13f004f416e212d2
eecde5f0f4e6f40b
0fdaef001313f1d5
d83af5ff07fa3d4e
f01ffd172a0437fa
f200e310f7bc1e12
08a50d021cfc0113
0623ecf7ebfa3133
4e2c0ce4f802dde9
120ddc03e0061c2a
e2ee3eb502effee6
06f2cf2df9e70414
02f233d80e22fc02
cf1bfefae41a2b0f
f39c060e160c31ea
0820f3dac4e7e8bf
13f105f417e213d2
0b10ed2dc7efea45
0bd3121a2c1df4e2
07f8c610d1ccf4f6
2004ebe1eafdf406
f41dcb1ff7e433df
06e708122d405107
1206cf0bf41ceee5
2a1afa16eb11f4bb
f826f8fef221d93d
ffdbf81021e6c8ef
dc2cf60704ed041c
14e50bf42dfbffb3
e9eee9f400f30ff9
e0e7fdd915e3ae0b
d926d902e8f82fe2
f2e438f5fd150ba1
0b10ed2dc7eee945
0cd3111b2c1df4e2
07f8c60fd2cbf4f5
2004ebe1eafdf406
db1d05ea1600281a
2ad10afa0902e6cb
3a2f00fa1aecfd1d
cad638b93226f2e2
e50de3eff413e811
f7fee81735fbdde5
e1fe0e1c09fbcd16
f3eace0739fad1fd
f124f1dedce920fc
040535e50e1bfeea
dafbca13f5081df9
feccdbe3e4330203
e2f7c438bcf4e60f
38f15707ed10faeb
dafeaafcf1f6f81d
ddf0fe0b4eef09db
db1d05ea1601281a
2ad20afa0903e7cb
3a3000fa1aedfc1d
cbd539ba3227f3e2
ce2f33d7bfe8f119
35df1f1c04fc25bf
16fcd509e9ec25fa
e4e746d15a0903f5
e711d313f7f8351a
dc0912fe2616f503
f4051f2aef02fb0e
26d61dc7021623ef
dd073edb0ae71020
f3e51ecacc1ac22a
f3e8dbeef4e10b10
efff1cf21fe30ed1
0d19f4eff1edf132
24d7f6f909dbf3e7
0f19affce3feea35
20d62f03110fd30b
ce2f33d8c0e7f119
36e01f1c04fc26c0
16fcd508e9ec25fb
e5e746d25a0a03f5
fdf4f40829fffee8
26f02ef6021407e8
d926ebeae6d409e7
33e630ea16f6efd9
021b1626f703091b
13e8d9035e0f2af2
02f1a10cee0218f0
e8e1211f0f00fae1
e426f8f1a9ea1f19
2bdef5f60ef10def
d10ecbd6d70615ec
e4062aec19f814e4
dd02e830f0e91d60
f2d5092be92df8ca
3f05294effd00ffe
efe028f2f8ebefcf
fdf4f30729fffee8
27f12ef6011408e8
d925ece9e7d309e7
33e630eb16f6efd8
09f6e627c9c9ec34
19c407fb10fb1120
df27fb081301020a
3cf92d2de502cebc
f706c62c02bffae7
02f0ffe50210e2da
fe47e820d1e1f831
f2f904fcea14a7ed
f91bf506bff1d21b
e5e93df317ca0ada
2322e51ce70d2ef2
fcc11817e9e00ae9
ce030b09e8010614
1d07f00d5e1e12eb
e7f3cbcd06e107f9
021d02ee2efffbdf
09f6e627cac9eb33
1ac407fb10fb1021
de27fb081301010a
3cfa2c2ee502cfbb
37daecdfbf001d1a
f3fd26f90c08d8e2
fc4117e8e4f71a2e
e70dfcca1e12fbfc
f14fd0f3f0ed0704
eee23cd5f90ee617
c61be62cbc05cd56
f30511e9f7fbf4f8
fee6f905f00f3154
1fd4f5ec2e1606fd
d31ae510ec08e2fd
0dfd40faf7ead8dd
da22060e21cd111e
40d7e92f1928390c
ed03f111f2fae20b
fae842250c1bec09
37dbecdfbfff1d1b
f3fd26fa0c08d8e2
fb4118e9e4f7192e
e60dfdca1d13fbfc
18fce1e9f5caddfa
0cde1eeaffc807d9
fe0e02022403de27
1dfae4e7072610db
ee31061de9e32921
0df53c1b1f23fec9
cf3ed110d9f2fcfc
25fa190a2beae3fc
e825f20601db1e32
f62238ce3df8070b
c7f5140208d1f9f0
e5c639db04dabaf2
1100c60c01e25522
c806feff09f32de7
ed160aeda902130b
23ce0a1e1a151aed
18fde1e9f6c9ddf9
0dde1eea00c808d9
fe0e02022304dd26
1dfbe4e7062611db
e316d2f3d3f7ef0d
26122408caff02e3
2ef50cf00bdf0012
04e33f061cf1e4db
1812c11cfb0cc418
4f02e4dcf818f212
fa56f43edff7111c
04c522f8d6e7d4f6
ef1eeee0aef21120
14e203f25628f6fb
e4fe0120f311f8ff
e0f322d63831dfd2
13eff8f1f0e4df12
f7050edc0c19fba5
d500dfcce3fb0b0a
1bc3fe1803fcdd12
e315d2f3d3f6ef0d
26122408cafe03e3
2ff50df00be00012
04e33f071cf2e4db
0d1e0ae8e6e1d810
e1e02f1802ce3f10
0fd23322ef2421f0
19c7f514f843f207
2503d7ebeee9fb25
22f732cddff819d9
24fadf32ebfc2b3d
12df15f91801f8e4
02fdfb1ce703fef8
2de647f2261af203
01f5cbfbd0fbff12
01000b350227e2e9
e037d217fa15174d
2ee9f9ec3735f304
c32ae80718f30e1a
25d301fe4a14e0ca
0c1e0be8e7e0d80f
e1e02e1903cf3f11
0fd33323ef2422f0
1ac8f513f743f207
07ffcee9f1fbcafe
f3c137c8e822ef0e
34fe06eddffe253d
f9e924faf116ecb2
e61d0b251fd9f519
0edf06f6f5f2ef27
f2f6fc05fdfa1f17
15ec2cef20ffe9c6
0c3df4f6d820f6c6
490a161140452eea
e520f7fbc9e80d10
24db10e74d1513dd
f32acfe7e6f52a2b
f20014e5ded6ecce
f3e12706c7eae705
24fe39020502e0ed
07ffcee8f1fbcafe
f4c137c9e822ee0e
34ff06eddffd243e
f9e924fbf016eeb2
fbf6f3cceff12a46
05eaeaecfa02e1fc
c209c811fee7fb13
e9b017f92e0527d4
1506f20bcefff103
14f113ef2134eb35
e31eba0703fd2240
3fd6000611070112
ca0fd6150727f219
1a180fda071bf8c5
fcd3d304f626e6e2
2fac2013fff505ed
0820fa05dcc9f60f
c4e9e6d7eeecdbe8
050011ead4ca003c
e2f936073b20e5ec
fbf6f3cceff02946
06eaeaecfa02e1fb
c208c811fee7fa12
ebb017f92e0627d4
f8d2f618ecdc0a30
0ff2f1ddcd05dfe0
d5270c2ced1a35fd
0e1425113b0d1bf8
f50ffbe7ced1f330
170312d525e4eadf
072ea802daa71b2a
3fb3020224e117e1
0340eadae5171b2d
020233b6fffcf6f8
e6210204d2fdda09
0f02f813f00f0de0
e802f11106edd426
dfdd240901fbf520
df0ac5cde5dc18f2
c3e41303011be801
f9d2f618ecdb0a30
10f2f1ddcd04e0df
d4270b2ced1a35fe
0e1425113a0e1bf8
0143b1f6ba342931
0731e502da331edc
c5f513f1f3e9ee10
e30d0b1b31e906f4
db0ff81a0f0d202e
f8f82718fd3101d8
d9f5cd34d10ef2ee
01241d1732e4f3e7
0435c11ee706f204
39ddfc02071e000f
113cedfcea0c17d0
1ab10af9fe0f0ecf
f4eb0318f2b4fa08
0fef0802133ae1cc
ff35f212fce8212b
edda30e018fdf8e6
0043b1f5b9332832
0731e502d9321fdd
c5f413f1f3e9ee0f
e30c0b1b31ea06f4
1eebf0eae9d51510
160df5f2ff28e1e6
07f70a2cdce1fb2a
1ed2191933ff26fc
072695c901dbfc0f
390a19f3faca2ddb
0555f40eec1a0c1c
09d5110e0b21fe09
08210315b6fd1721
2be9e9f6112cf8bd
043ad3e20ef60ef2
08bf05c93be9e0f8
efdec433030c23e9
06f723ef201d27ac
e6d701e9eff9fdff
14f61df9e110dff5
1eecf0eae9d41511
160df5f2fe28e1e5
07f8092cdce0fa2a
1fd2191933ff26fc
e80bcb1dd10c480e
290dddfd113225bf
02160ecae3d302f6
f9fad7204be3f9e1
f111fb1ce421fb4c
2af047eff2eb19b1
ce09e903eec60aff
e00c36fb0ef3e3f1
e73bbaefdeedffe1
cff308ebfd2611fe
e905d12bdae4222f
f4b503f4f935ef15
d816d0fb0600ec14
f2d610eb21f3fbd3
e80ff8e63408f1f2
0c020be6210eedf5
e80acb1cd10c480f
290dddfd113226c0
02160fcae4d203f6
f9fad71f4be5fae1
