290c2ad5280bfbd2
d4001924ccf6e326
fdddfdd1120ae920
11dcdc2ebdf800fb
140f021536020df0
0df7f31cfd11fc13
06bf3ae0e900eeef
f5f3de3ae3f1122d
fb061a13e2f41214
dcf5f4f9d1bad12c
0ee229f8f02eebe1
f7060dd1d7bbe00d
e428b0010d05d2ea
fef1e84ae601f0f3
2cfc2d0affe005dd
df06d215dce80f32
e00a05da2a0500d7
bd285207030cd703
04040f272d451f0b
e72bc028c90c01f7
150d2fed114b0bf0
05d7e149daf2f722
dceafacf144105be
e13ceb23fd09d5fd
f4fb19ef0513d8eb
ed09eaff1ff23a0d
27d40de633e3fe0b
101deceee7032e23
1b0cf0df3001e3e4
09cbe5f3090fe317
0024e1eeff060720
e00bca00d3db183b
eb0ffcce25fc03dd
ba2945040c0fe20d
03fe0e2133452212
ce0a0a1c1becb8e6
3c1132e54c20e1fc
d3471f1fe9dded00
f1d3250ee10e03fa
f0ead4e90bd5261f
07e50c001cedf4d9
fb38f30004f31d07
e2e0e9e639f01718
f2f0022fd215d6ef
fc1508ec0ff4e501
fcf19d1bd2f3f64d
cd0cf5f835e30cdf
e9ece93ed3e4202e
13c60aea491de2fb
f0ec25f3d4dd1c16
fa0f1ec3fb1515e6
c60a101d16e4b8eb
2e2233de531dd6f4
d3431d16f4e3f710
f9cf1ffce30405f6
0110fa3115d12ff9
3fde1bf219491726
1ef4e6dff517cc1d
f0141bd4170cfb07
ebf0022002cc1cf9
06e3f709100cf0e1
fff7e210fcdcd321
21c62ddb20d7d700
e508d43904fb0429
ed050cd32e0633dd
0712d60cfceb1439
022cebfb5a1751ed
f2270d0de5384a25
05cce1e06af2dede
dcf2fd3cd90de100
1225180b1e31e4ff
000ff8291fd731ee
3cd913ed25421b19
24f6e1e5f311d822
e61513d01b050305
c7f60d13fbeeef02
fdec1ad44ddf0cd0
0d04052ad6b7edf9
e50511f9f3fb0df6
f1043a0bd6053421
2d0df1f43413032a
232314fdf033f628
04df17f8ee04f1d2
f6eb10f3fafa0b01
dfd325f742ede20e
f903e535d4aeec1a
f21112db391f06fa
d324bb4108b5ed09
4bdd16c233e516c5
e1c2c2f809fc202d
cf090cff02f1e712
caff08fff4f6ef08
fff519d34bdc0cca
0c060628e1c8ebf9
e90c0af303f604ed
dc29051cdff21e17
e2e20af604fc11d7
0137e204c80a22c2
1dfb090f180dfade
f0ef100bebdc221f
05e5fbcd3a0bd119
1baf1affccf32e0b
4f161abe27f74de1
e1f2ec21f0e400e3
17f051070832ccdd
0303e81fb61f0636
31bf01ed00f710ea
3e03000edcf1e00a
d221ecb9e12b020f
e10d0416fb090a28
e8ef1fd80d0311c5
d7290518d9f61e21
f1d704f60ffe1ad5
fd27d807d11627c0
1a02100a2704f1e7
c202f4fce3f027fb
1f0245d92a1ef9f0
0bebf92de5d92e0e
e8d8f9fb271c0af7
ecec1224d2f6ec14
f5fe20aef934e72b
ea2d0a03d3b6e10c
fa3bfed807e3f0d7
0423dedde1e30cea
38de12ed08ce332c
c8d4dc080afc084c
fae1e0ed19d4d3f6
0a101126e7dcf22d
dd15fdda2a100ee3
2a04ec1ee91f1546
27db2b1136b9e8e7
bc01fa03ebfd2af8
19034ccf3c25eae4
15e5ee2fdbe4290b
eacdf5ec162020db
f5e6cb41060909e4
1b090feb31211e14
e3031428e63d14f8
c9bddcd6323a0cd4
f7d7ff15fb00f64b
39ec1f0d12e3c8de
ed050e1ed5cf37fc
32ee24150af80aeb
f0f8f20af7e9125a
1de821f319f2529f
08240f41e9e9e7d3
f5e6edf7f3e7d005
2a040038de0512f3
ede139db19260c09
0a0f1017b0f40616
150c0a043716f906
f8ecc74e11040ee5
170c09ec331d2003
f0fe1129ee3714ff
cec0d8cf2e3c05d8
1c2be710ed06fd00
dbf5fadc25e8e5be
d7f303e309e1e122
e901eec03e0aeae1
fbfe0d44ec0f0617
2a1918fd26e3fade
eb0d0c1ae2242cf3
48ff17f542d6f6f2
f5f6d854e9df0e09
06f9f41743040df3
1afa002f03a3ea0b
1e3523f6e443dc04
ee0bf32707f50520
289dfaee24cd33fd
331f0406d1ed2410
fb03ffec151801ff
252ae705e4120800
d9f9fee218dee1cf
e2fbfdd708dee718
eafd05cf3ffae4e0
f1053429e1eb4f1b
10eecdd513d0ffe0
1c37f123ece330f5
0d1420c71c1502e3
1602c916df01152a
361acf01f3322a1c
b8fbc036fcdb00fe
25e31cf2330dd608
f7ece927d9170cfb
000105ecf7104015
0120edfe98fa2951
01e6d42209f620e8
f7df081af61dd24d
c4e91dfb04f1fa0f
0b18f23de512f70b
191038e34002e4ea
f9002d25e5eb5f18
0edfdcdc05b800e2
1c34f11de3df31f4
0f0416c11e1503eb
000e09ddfee515f6
f01cfdce1df3f02c
f321f4ffe6e4f71d
3cd613e92ff7f61f
0ef4e0f5fef2c609
e3de10e20ff816d0
ff08172dd82c05fa
49c3d2ea1d58fddf
e90cc026c9ef0d1a
0e0019e2301cd4f2
f8ce142e04152539
f7eef2f127f81603
e8c4ff2ac407f020
2103f2b60bc9f2e6
1de3fafeed002c0d
c3a00cd82810e5d3
091ef9e607e81bef
fe18f4d927f4f11b
f629f305e2daf120
44d310ed3bf0f91c
d63eb444e9e3fcf6
f8a506015038dff3
08f624ecdd17cc0f
11eb100721e200f3
080ff604212e24e3
0cf0abfe0717d41a
fa08ee34f9292620
00110cea1f2d0bcd
10f0f34ed7defd1a
f80fef033bfef6ae
04b7e345e401e91c
16cbfaf607dbf2ff
ec08f921d0ef17f6
fb171cdbf208cad7
eb02f901c9fdf128
eef6ecf612d3fffe
d935bf46e7e1f9f5
03a804024931d9f4
0e0014e6de12ce11
14ed100620dcfdf2
06fad602d7011829
0dd410e74cef0516
e20522e7d9d71d22
3a27dfd215ee11f7
0d04f0ebd6e4270e
16d900ad231f2cf0
f421fe30d9f8d4d9
c2fd1ce21e10f31e
e407ed0604fcf821
15c3e5e6fe07e1e1
06deca2b01dcf63f
f7fdfaf83435e5d3
11f91decd42a1c32
26f8ff162fc6eae1
e910da53101619df
e0e3d8af23dedfef
04f3ceeedef01023
07df21f048db151c
e20625e4dce0111f
4026d6ca1bef1107
f912eeeeca0c0808
e5020ec0f5fb12d7
362cf10de9f80af5
2613f0c71d35fcf8
bc22e64beafd1323
ff21fceffff8ebf5
f915f228e4f24013
f9e2c2f3190a1ede
2af62b21053a151b
cefa1bcee52b09ec
b8ef0228f8f00240
1c0efa4c38f2fb14
f7310718d52e0316
10eb04cc4fd1011b
f8f9edd5b70a1e1b
f8e510db1929fafa
0209eaf7b6090e0c
e71012b701f719cc
3236ec0af4fc10f4
230dedce242b02f9
d9ff251ceb0ffc06
fe16f9cffbfc06e2
f20bd022e1fc3f12
081fe7c51ed1d7e0
2e170e11fad6e108
0718dbf2fcf4dce0
4b3ffbfef8e40d28
d3d337cd3bf8fc1d
d32206dca6d9fc32
fa0bdcf646dcbfd1
ed040b2df81a27d6
ebf835e6f709ebe3
b71ccf14e30fff23
1ce6f4ce140efd0c
d54ae608e740ee2e
cdfb130115030216
e1fc1625f40ef6fe
011bedcc02030ae8
ec08d315e0fe390f
0a1ce0d71fd5e2bf
1f44fa110e373c09
24f21bdd30f1fdfe
20ec21f2e50402f2
06d0fc09f5d8edf8
fffbd01190c91fe3
2cf22b0628fc2815
e125f555d9f41309
e6d800d8e50cc1c3
0df5f02de20bfb24
ed050de42dfdb9b9
11ecdf20ee10f701
24e2d6e231f40ae1
d615f50c23ee0b0e
fe06fd06250dffcc
eedb3b33f5efd6fb
d8b409052be7cc23
2743e711111f3405
21e518cc2feaf504
1cf22cfbff0003f7
03c3f81403d9eff5
0b0d16bdb9fa3815
dced29f8273005b5
23f1251c01422006
01d6d4dc1bf7fde8
0534f13ee0e40af7
f715e6dbfe07ded4
13f62715f91bff2d
11cef4d110ebc20d
fefbe7edf4043afd
d2ef1bd5172b112d
fff3d818d514fb1d
f30118b4251fe2ea
de0e0202f713d519
15db181024cf2bfd
fa3206220e2f2ec7
24de14f82bff12d0
110e19c0b4fd3017
dfea33f131290caa
1def2e1f042c2c02
0adde4e728f9f9f2
1204e104e00f31d8
36d7e1e62bfb12e5
0f1e110a00d03912
ecf508ad03c2fdd1
eef6d44b10e20a40
df131ce7e8dcf7fa
ee13161400091b08
f7fae8f3030ef1dc
f5311b509406fae9
e4d00af00618c210
f204edb6c8f00cf4
14ef2cf939e501dd
f4f1ee28cf300be5
ccc2f61123e044e5
f4191524fde61201
fa1efafe3f03c8f9
10fde811dc0f21d0
2bd0e1e2290a1ce9
062a1317ffda3e0e
e60806baeac3f9c7
0c08f539e1361c04
0413ffda20ede140
033cf615df0a042f
eeeafac7272b07bd
f4080afbd429d8fe
27c60de4ebe1bb23
064a020ef2d6ece1
0706d013e0ecc0dc
1bfdfbfde10d2b13
25c2d9fa232dee05
e1e9d333cbf519e2
11010dec11e920d4
2412d933ae14061f
dbd905f7f829bde2
2adfe81ff5f7052a
f1091def1ddcec0b
1e06ef39f12f2605
0719f9db17f4fb47
1039f40ee1170525
f6eef5c2202c09be
49102e1dfd352a03
12f0ee0843edddd2
0d01ec0cb43def0a
d8df36e20be21202
f615ec1e0b2d18df
0af6d22ffa39f9d0
1214d31225e12bc6
1cba02d62521c7c8
22e726fed9ea20f9
e9f6f7dc43ffddf6
1420fc05dbf9f515
00e2ff05f8300cd0
cb18f511110a2418
f90e02c911dd07eb
090f011ad71f1706
17eb27f01ae60038
4b0e2729fa332b08
0af7f30c39f2d9c1
0efdee0aaf410211
dfe03edaffe51104
142bdf00defa11fe
0ae0f6db1e0ede01
01350531f8fc2f24
c4e4160714ebd5ef
ccdf074402ec1ff7
dce0d42df6f61906
df23d307b519f8ef
d0e418f21303f8e0
f82514f32f0c3005
d5fbf60aeef4b30a
eb31c906e91c0e3c
cf0507cf3609fa0c
022ff107e6141003
11e814d82df603dd
fbd21f34af01dbf8
013f09bc21f20ae6
1727dd0ad3e91510
09e7f5e11809e305
112e1133f2003417
d1f518fa0deed3ef
011d00f4e212062a
0f08f8d91eeed50b
0b0cd91be71dfe0d
f7aa2f06fcfbe9e5
1617d028c72afa2b
ec1835cd1008fafb
e5203be50330e919
ddcbc4d7222bb4e6
17461513c518f8fa
21c604e825e1e610
3004faefee0210d7
dd01e5c33907c4e6
06e5e125e3fe300b
1cfedab9d219ebf7
fbfce400fa2a4317
bf161024070b1c3b
f920fd04e718fa2d
11fffce715eac816
041cd91be81ff403
f8a734ff0001f3e5
4617f516fd3443cb
c7d521cd04c70617
f2150005fa0e010d
eefcf3f935afe923
3fe207420b0f042c
b8ec240543240afa
db0d2d21f10e12de
d7e21bf3370cff05
ed26f222f4fdfb06
0c01e60513e0d1fe
e9200326df0d4425
022014080be7ec14
2262fe0a01003028
02dc11d4fc0d1604
c619ea02ebf10a38
05df2be50dfdb8c2
3afaed231d2933d0
cee027d10bcefb17
f41a0df9fc140c16
f204fff935a1ef22
f4ec0352e2000cef
f7fc0ec4351726f8
10fad6f6f6310830
d8d1cbd831e2e312
0a27caedf2f204bc
1bf911d33fed11eb
11fcfe0e0a3e09ed
03dbeb1e37f90ed1
4dece3f00afa48f5
06fc1217e4dfb6d9
2f2df62de1e40eef
f90206b4e2e1db25
f248e30eeb184be7
fbe11de7e61ce50e
2f2713051eee1728
04f5ee131601ebd3
efff0940da0316f5
f7f914c03e1526fc
17f3e107fc2d1a20
dfc1d2dd33e6dd22
0e1b033109f01e18
31ba171bfff5ebe2
eb46eb1a20ef3bef
ffc4f1da100beddd
25f0e434c9ff0b04
0bd8d91613f5f41d
39fadc21fd3432ff
03dc3d0627dbca14
05e81d160934ef2a
d71cf7e4e11b0b14
391b070df2e81e0c
d733f4fc08dedf18
1e1f1136f33ef309
0dc9ffd80ff0f156
36ede5f4c01f18f4
11ee21e7000de2ca
0821f02103ec291d
29bb161d04fdedca
f543e92819f334de
fbc5f7d3070ee7dd
080fee09f111f3f1
f4ca28ec1cffe7f0
0801d81cb60337f2
fb18ea122ad8e114
0f28fc1e0c00022f
e6b8f6f6ee0d0a1d
2500f20cef120414
eaeee0e517cf02c9
532cdb31e4f97700
0ad50fd5e8efdc08
0b2be441fec60af6
caea06defcd9ebe7
d6c2c913e611e4f6
cf16fc0500080d10
000aeefc2a0c14d8
22efd9034ffccbdd
1214f00bf815f5ed
fdcc17eb1c0cdaec
0d03dc0dc5fb34ef
f60ff1122ddfdd1e
1f20c9f742ea04db
d4032f0fe90bef26
2f00dc11c8382112
1efa0fc004dbdc0b
1b03fc2decfa0ff6
ddeefa0608dcd0c2
160c042ae138d821
e40edeef02efbdf7
ea27f72fca131812
dc0ce5e414d80618
2706dd1af3dd2a07
10d3fdc91537d712
134d03f2fb0f4d16
f9e3f3d42200faee
1228ed1ff24601e8
fee1c90711121aff
152bccf843e509d8
dc083114d701042d
29ffdd19bd472514
2dfa08c802e0d014
3c1c060bd2f51e02
0806f8322cf9e311
0b3230fff91b2b15
11da13db37cfbd13
0ae9f358e424eec6
cdd50208f521f7d7
f5ea2a152f07fdf5
be0b0cf1e6d2f702
0bf107da07e1ffaf
250bd6cf2cf7d2e6
3516f020082b11fb
ebf62b04e30ecae7
4d2bde28e7fe071a
06e803c91fddebd6
fe10db1302191af9
04ee24d11df113f5
38300305d4f421f4
fef7ef2c22fddf19
093c2cfef7182417
18ce1cdb31cccb16
01fe2d0bcafb0fd2
f7c6d8d7f5f30119
2916ec64d03bf719
dfe310e8151d07f7
0e01f511eb0c05f6
dcfc30d901f9e0d2
f4e4d124fe202825
1708e9df44f0e30b
161b101905cd1c15
a4edf5140008d316
d4dc04d7e14427fd
eac505bdf808db22
25f7ec07e8291ef7
e1e625eccfd3260b
150aface0bf32309
ecdceeedf5d9db10
ff0c3502c3f009da
f6cbc2cfedf9fa10
1f0de35ecd42f416
eaee0ceb2012fdf7
0727cc1ffdf31f00
d8ee46d24005ebe3
38180bd5e6180cf4
dc13e215fef6d307
16021e16a8190f02
36f4f102f00ebd06
eff902fa121421ef
c30bee0a15da0237
e8c7f924f8fc4021
09ca00aef2e60518
eb18c74102fd1e01
cad0fce91b01f6e1
221ff4fbf5162917
e3d2cabbf6f3f023
fbe215ede4fd1507
bff810d9ebb92cfc
0a30d11febed22fa
dfec45cc3ffdedf3
381101e8e11e09f1
d80ed71201f4d504
17fd194ff401fdde
de09e6dc1db8f9de
f11506fedefa041f
07451b1831ff0d16
1918d92130083d1c
f1c9e6c60613ff3b
e120202a01fa1a0e
ed0de3f71ae8fb16
3544dd1efc2948fe
c3cb0c011f0a98f4
3803f028f2fb27f6
20e3000f3d01d4f7
1d101c0e10e6faf6
101e04ce1ac3e433
dd0414fbf11cf617
d2e50b02ffbe02d5
1ff82a46fb10fbe3
d303e5da26ba08e2
f10f07f9eefffb0b
12581912300b0911
1ed7ec19da550c13
ec15e11506d7fc06
282200fadbfe0af7
1af00cd51d0a28e1
f4391815f629f9f6
0c04bce5e50be921
10f31a11bdf8e6e6
ce17d8d80edcbefb
f538e523ea3b21eb
10232e01ebcff201
2f3bfe1509f81fec
2b07ebe4f4cad612
3331eceff7e3340d
e8faf72115e2ba14
36150c4c0a0d00f7
dce81eaa0d26eae5
1dcbee15e74e0316
da10ea1bf7dcf807
1f240510c3050ff0
14ef02c11a132be2
44250b2904150ed7
0707b61511f2d1fe
1e121536da070307
ecf5f3f7fc0bff07
ce0c1641ff1913cc
05fe130c0b0b06e3
0114012816f837e4
0ce60af2fa08cdf8
213709d3ee0f1425
d53108c423d6eccc
0a23e122fc1c1e09
d91fe00dfae50340
031c01100f36de18
07e91bea0bb3b6e5
18fce43eb02902ca
d112c5c221f6c004
43300f21fd120cda
ff05b0200efeddff
2613272ae70efcfe
f5fffaf5f4ff0115
021a1619ec432d0d
c0f9cbd6030abdf3
3127223829181fed
461514f726e6ee2f
d9f0170edef4ffff
beea25f618def517
24052b06cbe7093d
f7dfff2af8fbccf4
df1aea06fd0d180f
f3e4faf8e014ffda
05fdf623b23a1a2e
b001fee5f2f5d252
f7ff001eeb1be70c
de11e7b12fd91531
2b150aee14050f01
04dc07ec0bd7f532
051a1d0c01503412
c1f7d2d1130fb5f0
2f1e2a3b1f1711d9
350c14f225e6eb23
09c5e1faee1201f0
0bd8e6eb10be18e0
1614221ce0fd1d0c
ecc614e5134ae803
1ce9ff22000924df
f3ede3f753fce619
3d1e1729ea4b46e3
32edefc707d5f5d7
ee1ce30f0ebc1700
26f7e3f733bee40e
0301e62bf20f1ef6
d802ffef03f3e3d9
2709fd2c07142ac9
b2ffe327eee208d8
250f23051e0de503
e0fcef17e1cadc48
f1c3db08e41d0ff7
06d1e4fdfcbe12e7
0c0f2d14f00009fe
f0da18e01358e3f6
0e36f5f1f126fdd6
1712f7e2dbf106df
11e70d49ef36f202
e2e108021df808f2
2543011df221f304
fce8ebf32c0e02f0
fd32ed1e190552e3
e21904030619fa09
1c061439fd3612ca
ccd2c8b902dece3a
0b0afc08dcfa16cc
cdffc73723e2cbd8
1c00c83803311d0b
dc07fbd42bd8db01
25e4271ff0e91c35
120af40ad1f9d70a
03340a00f427fad2
241af5e6e00a07e2
1ae80150e735f4f9
dcf3100517f305ed
3f09ddca20074e4b
dcd9ddcb24e2effa
06d60c26fb2fe101
f5f704feffe3dc37
10f501fcc302eaf8
e8befab2f4d5f021
610403fdf20655ea
f90d18eb3abcc00b
ee02fd23e4e10501
fbe0d6f9fde506e6
ef0d1c2a171918df
02ede6d2fdede327
2632492611230a05
dbf60fd1ef00f3e0
07002ad20416ee2b
0c17180404e0fe1f
40fee6d21d03553a
e6e9d9cf38dfeff3
10d71426f826d108
fdfbf5f107dfdb39
03dcf703de19f7e6
d2da06f4f7b8f7e9
f41f3b1a03360305
0713c7d6e505f7ec
2a0f1247e91467f1
f9efe1fd08cf12e8
04362ef8f12220d2
fd1c05f020b5f2d7
e63904e7e315defa
f0fae5fc1cdab906
37d9053b00e700c7
f72406fced050307
38181109f9e8021a
c9deffeefc04b920
eb26db04e430f3c7
cc2709ed1818d208
fddafb0dda1001e6
d1eafdffecc2fce7
fe222b1c07290406
0c0dc5c9eafef0ea
0913f31aecfa0b11
030bcd1c2fc0d124
260b3e21f7ebe3d0
ff1af0e7e4a6d0e4
e6001c061e242208
e3bad7f722e3eb35
36043ae412dc2106
c4e807d01c28fee5
1e08fd2a032334e8
040641ca26e9f926
0814d719082df5f7
fb030ff418fcea21
1fc010060211f60a
b0f421d01db4cff8
e90b21fb0fde19eb
efd9cb060bebecfa
ff1c0217ed010911
0605cd1a28b1cd1d
2b1a4124f0ecd8d3
f02cdce4dcafcfe4
11270914403e2cf4
f512e0ec33031f02
f2121530142b24dc
f0c0cbd6e5f8e822
1a3f2802e7412328
2439c80116d808e6
16de022712e832e7
cf22d00413d7150b
4efed515f6010d12
06d10ad20f0204ee
011de2fe210416ed
aecb1307230dd726
fcdfde12da0d2bdb
df320df536beee0a
172235130e24f6ca
0affed061600e7fa
1c2a060c443226f5
031ad8ef26f621ff
ff0b1a250e2723ea
f0b5c5d5f2f1e61c
0e0bed24ef05191e
23c9d7e8d0ede51d
1421f730eaf932ee
ecb8df0625e9e30e
1fdc03e9ea2a07dc
d3f6ffc61ef9fafc
1907ea1bf50a0cc9
f6e9f8ead0f5cde3
0fcbd0f41e2c36f2
d0f1e9fc3b01df20
19dcfc2a0839f132
c9f5ed0dc708e41b
110241f2b045e31b
0cd8ee0c28c3e134
e20137111effeae2
e829dcead5daf6f5
04fffb2ef0081d1b
16c8dbe0d8f4e620
1809f442e4fd2ff2
dec0e9061ef6e61c
4bdcd01ad3f2260a
0a1afcf7e6ffd331
1031212dc3130cfd
0c00d30f0cc9f205
19f81e01ea0d003e
edd1f5e608efc427
300e3a27040a36fd
0c021fe6f9f3fa11
44201bf9f333fed5
dbd2d3ee0214ec0f
3741244ef838ff14
1ae8e41cfcf4f60c
e9e3e80c040809cf
d124410ef0bbf504
fde4f91f20130f1c
f617a8f2f5ecd025
52d5c71fd5f21ffd
091100eee5f9d936
12292723c31d10f3
09f4d90a0bc0f80c
2938e001d92629fa
f8fcf7ea07f912e8
fdf5fafa0605fbc2
0508040ef3f1dcfb
2001eb09f9460eda
e231cb0534eb0417
0a04dc0aec18f5d0
d9e4f5e7c1dafde2
19fc60432252221c
e9f9d409fef8f720
fc282e2b12214afc
e11733ee33fbe10e
270a091ded1bede9
db1fe9ec11e99f2b
dc032730cdfb28d9
00ecca1608fd06e3
3133e5f6de2124ff
ebfaf7f0fefe17e6
f7f202f80d01efd4
fc040207ece3e70b
ee0325170130ebeb
e8c60ef025efed1f
2103fc27f24c67fa
de0cd4ca0ab8e710
e8e0f527bbfae6f2
e8e326f0f0081d29
2ec114150c0f17e4
0325e7d6f1cdfdf1
2ada2efc04fd52d6
06e6cef4d5fcf012
1e1c38eadff917eb
d5f0c713d4c5fd11
10edeb1ecd0326f6
cd08ecf416ff1cbc
212603132a1e0bf4
18e5f70af232d4ee
ebfa28120129e2ee
f3c611f120e9eb1c
23f6021ff24768f8
dd12d3cf02b3e30e
1e06322717fb02fe
022b14d0e9b0df27
25f6ff0b282919dc
f30132010de6e4da
22db1721ed2abff3
f2ebdae613f3c5ed
07ffeb14d706431b
e1f11cb7f322e11e
391f14ecdf022bb4
18eafe0210ce2e18
08331df5090c0fc8
fd1ecde0eb12effd
351a38fdd8502524
f502e6f6fbecff1a
240e0823022741d4
071dda1df8fe1a0f
2306371d250af9fb
f3251bd5f6c0e722
1aeb100823320cd4
f9022208ffedf4da
2df22d21e3f711da
da010d1143b91930
da1bf6201b0f28f1
e930ccdfe5e0e81d
fe4d07e61139f23d
f6dcda02fff9f30c
0ff4e0470229fcbf
beffce0b070a0243
4ce00cf01c0c0709
072fcff8f2f5eb20
30dc0e1ae81b40ed
ecfedef8dacaef1c
3115151e26022afb
faebeb05fcfdec03
efec0639c91b1e27
07e4f0002cfd0fe3
27ed2123d8fb05e3
cded100437c61d25
d815ec1a1d0128f3
e12ee1e0f1e3e61d
2c0c1504081cf609
23f8e90dd4d6ee4b
1b1c0904fc14ed12
e1f5fde6c4eecd26
10100d34fe3c2cd8
0c0bcbdab0d21dfa
3cf5232cde12e6f4
de3ccbe81cdc1302
25f4f5f0d20c0829
e00412fafe02d200
540def1d2704fedf
15d2ef1616b5dd0b
fde9dbd3d21628dd
c5f2e6faf2119edd
08e52317110efcdc
0fffd3de33e7ed28
3b101cfeff21fa00
2ef4e61cdbefea4a
141a0c07f50fea0c
e4fff8ecc7f7d724
23d0f911d32856dd
e9f815fbd2e807f2
21f11734e4f7e7f5
e0e3fdce12f507f5
ec200d0d093e2fdd
f1e3e7e915d0fc2b
17f13901110d00f1
d1fee5239706fd1a
c9fa26ede113fce5
eaf901f104e5c9fd
4b241cef02f602e5
f3ddc523e0c9d4c6
27030b30f22a2618
1115bce310f80836
13cbff2415142fc1
fbf107e10ee80cf1
15c1ee16c82b4fd2
ec0a18facfe702f6
2df11a34def2e4f5
c9e6fec71fec07fd
07f3430c13221bb4
ece5ded7d0f9ed1c
141822d9ec260f27
2425d2e108f3bed4
22201429f41b2d13
eef602ece8e0fa14
080c3ef6151111c7
fffe0dfacef3f2e0
390df418eff206ff
f9ead7f9d9e2104b
2c15f906ca3600df
a54dc6f609cbe515
f8bef135d02505fd
e1bdf8fafeecdf15
04c80919e913fce7
f2100a27e1fffe2f
0eec5a0c072717a9
dfdddcd9cbf3eb14
0e1b1ddbe7330e2d
1d22dee10d04cae0
36d4190021fdfb27
e703fbe20e03e10c
11143e0008382cd5
e20df3f005c9000c
14ec121b2e2cfdf1
1022eac3f0b80a3a
1bec1b11dfff14d5
f100fad803f1d3e4
19d0fe270a20ff2b
e8e8efde02c01622
2ee02de0261138f4
f2cad4e3ddfefd36
23e42aeee81530eb
12e341241aedce10
103b173dd4f0d4fc
e3f2093cf4270430
2ad316061f03093b
e60609e80bfddb01
0a1a43000f3e22dc
e506f5eb02d50009
0bd111dff7440dd7
ca0cd30df8ac1c1b
f5e70ee915c908da
e9dcc6cbf915f60f
fa320efafd1d261e
c523c50afa0d1520
f00137423b1d150b
c802d30715fce415
1aebe7220512f800
eed227dbfe04ff2b
1e1cf409da2906f7
de0bdc2c04ee1206
02080d07d215200e
f221fbc9cdd617dd
fafa3202fc441ed1
e51dfff4f3eda935
fde30fddf94408e2
ccf5d50df3b31f10
f5d6ece211cb0ae3
e8e7cad9f91ef10b
3125e3f9e52c04e4
eee8e4e30c05f3e4
320c160f211c2af5
c7e522f8f2ac0b11
e8211705e3cae0f1
e1ffe617ebe50b04
0ab332f9d62c2100
131b0809fa20e70b
1e13351af71337d9
0a0fe50dfbb5010f
16fc2103013126ef
ec0e02f21fd4000e
2f0723f034063af0
f535b0dad52d1b40
0adefa200dec17e2
0de5dfd2c4c41c41
3527e1eef13003e7
e7f4e2db0808f2e3
350d0d05211c1ef3
c3eb2af8f3be0509
03f70cbce31c47c0
ed16e4f3e9e8ede3
f6b4161414fe2fef
ecf3f4ff1ef9ef0d
131025d60b2105db
2210d4d607eb1f0c
f7d7fdf4184e0716
c6fe1fdbf9e5ecf3
f937c80f360f03fd
e9c7a2ef0234223b
0adffde9110bece1
0204ba01f1ee0111
3810373efc34f1d1
d41cf811e5ec1816
161529ef110c34f2
ca1ffec504c7b91e
00f900c5e01d3ec1
f419e1f6e8f7f3e5
feb515140def23ee
e7f6f2021ee5e90f
ebda3e16210825d7
c3ddfb1f1bdffa0d
37d8ebedf22cf7f1
0f2ec0ea00f7e51a
f4f539fd0b0a22f6
da1a03e9051ab626
4020130316341621
1efaddeb0fd7f228
0df6f557f425fefc
02060530f2df3828
11db072e2058d8e3
d5f902e8e1f4fa01
16f5e204ebf408ee
f002d60608f30608
fefe3e073517181b
c1cedf14ea0e0240
e5db3e0112fb1cd2
bddc171a12e30007
33d8f2f1ec3bfaf4
0734bff2eff3d82b
0c1a1d1d404248d1
dbed130f2fe7f716
02fc122cf90ce1ee
e8fadf13f3f018d4
541df0f9ec220dda
ba1cc31bc009ec10
2af518fe0f320fd9
03f7eb0d16cff608
23c32a12fbf1c5c7
221bfd08fae8dd47
f2112238f8141003
1d23cbfc2cdeda19
02fff8191bf005ee
f8f20b05bf0d211a
22d83b063838070a
031d040110f5cf15
181e2221343f38ca
cee513102dd6e517
00f10b29fe1de4ec
f8fcd012f6f610d2
e5fa2b2d04511f1a
06f3fbe90c13f104
0c22cfeb09031b07
dcfe120ed2cbf604
16f603efed4f06b4
03f7e8ed0af5ed2d
00d421f0e548df03
cbe80217e8ca220c
dbf72b091b15ffed
19edf4c2e81bc84a
1cc335caf302f829
c316fdf9b2f0ff1e
2bf92307f1e9f519
df21caeaca0ef402
2b0a0cff062909a5
f742d4f30417ff12
effc2d32035f2115
0aee01f50e16f410
fc22e2f606f32006
cd010f05dec8fa0a
3bf8dc22fe48f2f5
2cf2e7d5d6e8ec12
153f33fde84f1fdf
282ae30cf4f0f440
ec100a23182dcafc
1100c8030ae7121e
1bebf21ae4fc0416
ca3fc4221ad2f610
34ec3add42fa1fe6
f9effae308d0e60b
e1f5feed05e224fb
02050406c1101d2b
53da0efb0b25efe9
e23dd60a050bcf10
4314f20406112efc
f8f7ed0a04d40b20
31efe529fa43f6f4
29e0e3dbd5e8ec0e
203131feed3d27d5
2b26e9eeedf7fc42
190ce51d1af5092a
ef1d05fd05022e44
22e328ee30221c01
0fd6cc0a12e70725
32d3f2d22b09010b
dc0bee0fbf18f961
fd15430afe0e4ad1
dc1cf301f9e70c1a
1add2509fd191f10
df6cfbeb03c5f717
1616eb2adefa0beb
ffeae8edcbe4e71c
e1e908e50f13efd8
0fd9e5000bf10b08
1b263b1d0130f134
ef00e1f1fcd2101e
2609da1026f30e30
e42004ef11f7314b
1ada35f22c2b21fc
0edece1404e80323
fe1003ff0d4af3f0
18f0d6041df7ef19
17fa060c0a0ae0d6
e11b0febe2fcd133
ea0122013fd9cefe
0700edda0800b11f
5dbc442e02d30fc8
dcebd4f4f0dd15f5
f6fb03191842f6e1
c625e52fe0f60c06
030c10d1fc2ef6f8
dbf3e417eaccd813
10f4fe410d1d41e4
1214db1c02e5fe1a
0df2eb0a030dddf2
d923033ee7f017e8
050a06020754eeed
13f1ca061ffdec10
1afffe05f614e4cf
e42800dfd206d543
eaf126f4d3f917f6
d4ced31cc9dbe108
06ee39292d070409
fddff1a806e4d431
39e710e8faf21111
df27fa2acaddf8e4
280108d601021afb
fa2cf0ffdc09f212
0cfc35c8ecfff602
190fd8d124befc19
09da151512efd4cd
e6ddfa1be8c91a18
0d03cb1c09262bc3
e60ed705d8b9180e
100a1c2724f0e2cb
fa42f70cecfffb39
edf826fcd6fd1eed
ced1cf1ac3c8e80a
05ed35262312080c
e9ddecaa12e4dc2d
3ed52bfe3b1bfacc
1a09ba15bac01334
f21cda0f01fadd25
c33dfbc9daf6ea0e
0af3fede373a06f2
0527d122f3012036
1217fff8eedd1ff9
eb11ec08032d09f8
1d36451de728def0
ed3110ed05bde72d
1fd7f5f6bcfee9d3
d430f413f5edd008
230c06fa0cfa23ef
0803daf2c9f7daec
1100350515200cdd
1af6c7faeff6f00a
34c92b023d1c06c8
1d08c210c4d0232d
e82fcf13f8fde321
cf48f9d2e1f4e614
d70f3bff3e2832e6
d70fd103fdcedf14
0f21304c00fa21eb
0b1b141719111345
382eeaed032ad1e4
f32b051ad4ff3227
30e50df0170effd7
100dc60609f30cea
0ed7230b0109e7e2
e805fc0ab90ff913
13ee1fe829221cde
d8f20ffee6d20cee
0908222048150ae4
2e62e411caec1134
07111fffd1022aee
bd1ed01926e3fddb
c10742fe322429d9
d106cefaf3d8db23
fe18404600f729ed
052014161e1c1c36
0f37faf417f20a1b
d01ab025d0031c1c
1f343a27190f25ff
20fd05ffeccdf538
21181badfaecf6fb
06250eed06ea1830
ca3008f0fb18fff5
f003ef13e237f3ee
1cfc1ee813e91cf7
d823dcbf2fd5e410
1bb70727392bd9d9
fb13160fe9e41819
05dd17d7ff420dcf
102ce6edf4f4fafa
02fa3c1d00002af6
c430ecfcfef30a31
0b310ff219f50a1d
c21bc517cf0a1a27
2133481a160e22f6
2300020de6d0fc3a
f8f22c190d30f7c9
0f14e3bf27d4e6f7
3cdc0cfa2102e6f4
de08f2feead4c3e0
f50c0ec54a153fe9
cb1ecef82daaedf0
c8f91e0d1b0acde1
e5fa1a1009f13d1d
4a2514dd20f13225
f0000416ed090041
1a04000ef90df0cc
f1fdd3fdf107f10c
f4e41c08311800fa
1836db07f5eb0116
43ef19e404db01be
e941dde6ed114a09
eeea2d0e1224fac6
0e12edbf1fcdddf8
2cd4190226f7eaec
e210ea09f0d3bbd4
07ce1625ef12210c
2706f31e07170f1e
3ee248e80434dd12
e306eed7dcdae11b
36dff0182a011812
080007ef04082727
efe1fefa2eee2103
1627091e03f30e2b
c502050ef5e502e4
e60edc2504b41711
11ea3e02061b2af5
f30ae3fcc80e2c00
0eefd8c6150104c7
c7ddaeffe8b9001c
1d2756d01a09fccf
d712f4e7e6e31435
01c8232bf4031514
28fcf11e0c0b131a
3cd54ae9ff3cdf1e
d715eedad2dee61c
ee0a4820340e1319
d0faff2eec1905ec
e207071f1104e5e3
b11ec8f3da0bf924
23ff3c28f2ee0c03
e948ec320bd12a1d
0e1ceaff0fd811ef
d6071ae30ecdea2a
05da03e32a0f02d9
dde1e527c0d32d2b
f31a1e0df74ff1be
1202c2dbfde7ecfd
ecf3ff05191afaff
e522ff1202ebe00a
13ca0dd61612ed01
2235d21cdbec0c58
fc144d1b3707171f
c9ff0230e90803e6
ed13001b140be3dd
b91bda01e113ee26
08cf34f7142d00e3
cfdcbbfdcf08f31c
26fad011f32803f2
f14df8eb2112124c
f3f7e1e75512d8d7
defd9d15fd120626
f0c412df12e4e9f5
fbd803ff04faf936
eb0f20f4fc1cddc9
1bf4e3e4dbc4fb49
30efe9e31e2a1b26
dff0f508f6fa0016
32db38f1e1e607fc
0015e0f0eae6e2e9
0fe110ed22e9f81e
0cf5ff15d3d0f9eb
09bc31eb0e2500e0
c0dcc810c713f921
24fcd80ded20e8f7
f05cf3e723151c46
36fd26d600080da9
27fec817b3e21932
12f11b12fd2814e9
c94bd3f4f9f8000d
01fa1905fa35f1ad
2206ec0fe20bd51a
171b03fd2d21fb17
0438e626e6ba0428
3708f7d533be07dc
ce22e401d8d6ef1e
fedf1d2301e9ed0a
1523b1f9ff0dedd0
fcd6faea1b081414
0802fdfae30222ee
09fffeddce29abd9
f9ef0cc3f8ed07f8
41fe1ad0fbfd05ad
2100c425b7d40548
15eb1a09fe1af9f0
c342d8f1f306061a
1de55af52a0927de
fceecf0bdd111b5e
1907fc2c2105eff2
e30bd7e0d6fb1af7
081a39faef00e911
0e27c1deff022a47
04daecdcef1f07f6
f3120c17c926060f
30ca25072a2710ef
000a0c14faf3d4d8
24ca051306222edb
fd03fe12d801dd4e
e5092b0d0bf4001c
18022c2bf5f82f1a
1eb81fec1f57e8ba
dfe5002e01c91be6
18e54ffa250323d9
0bf3da08ea0d1268
14fd0a272cf5f6f1
ec11d1d9cef41bf8
14c906062e2bfacb
ff000d17ecea16d7
e7ca1dcb2afc0bf0
f4fae114e90bef1b
e9cd3be6f32ad3de
df2de4fcf703f9d1
fdff43f317f9d9da
ce010319050e0f0a
0ff0e4ec100d07b1
f60bb829d1fb17fc
05f90919001b1bf7
fd4819cdd8fc24f0
ef0d0417ee24eccf
b4eeeaced930c115
2de8090afd10e9f7
12f6dc14ded7fc73
0ebf0905212ff4cf
fdf60318def00fdc
e7d329c141050ef3
fef4e618f503f31d
bff11ce2341cea11
24fcebe8efefec35
3807d6c8ed07c5fe
e2200c15bad5defb
f09711fa20132813
0a1df501d0ecf614
28f22fd83a08e9ec
fe02cb0ce1211c42
1be3fa3426f1d1d3
0af1ff230cea0c40
45d71818f61c10ef
fcf8ce1c0110e214
fad22e0ff300e6d7
aad4bae3e009f7ee
f4f4eef80b0405cc
020fd618ddfd2cfe
dbeb22d62a1fe70c
1ffae1e6f4f1e632
3c0bdacdec0acf02
d7161313b8e3e6fd
f10f1ead15413b08
e20ff3f9eafdd145
dcdb520533320de7
e326cc00c4cc0711
02def01815d5edb5
121c0828e9f5d21d
e00718eff7eae113
e402edf510eb0eff
31df54f008312607
1819da3810f34a11
330518111eedc1fc
cef30ad7d2ec0422
22e503fd0f060829
13282a1aebfc1a13
1ff01bdb2906fcf8
f1040cd3f30d294c
fc0d22b40f36290f
e612f1f5f80cc945
dde24af2322412e6
eb18d8f8c5c71522
0afe1af3f0f50df4
0b36c40ce2d53327
31e42af5f8eb2812
eb1bfefdddb6080b
42d8090c001ef6fc
000ce1e3cde8eb6f
f539f0dc5cfaf0e7
f7ece90bb9eaf4f3
22e71def2ff7e2ee
0b3ae0f40df70207
00bbbff81917e507
e8e5e32bec14e341
d70919c6f7d813e6
def8f0fe03e3fa1f
f3dbf5f90602c0d7
ff26c62eec04fdf2
080320f9eef400f2
1646c805e1cf3b20
24e328f109f41b15
ec1207f6deb92308
030935fe10ea11de
0234a8f9ecd322e8
038cf9d70e2a181f
2ceddb2100e223ea
db0027fb0c0301ef
f025e213d40b290a
0517edf71f0d2ae4
eb08ea17baf30b06
0ffaf9fbe1faedfc
f735e4da000deb35
27122fd109ebe5b2
e203fa10d42600d1
0fe4dffbff25c1ef
dffb1236ce22f23e
eddf04dd054209d0
1f11eb0ad8e9161e
050d390f1cf220e3
fd33abf7ecdd19e2
fa8ff9e002270f0f
21e5da2303f333e8
1dd02dfffef81d0c
1f05f80fc4c209d9
f2e8e7e83810d004
dcf9d8ddf72ebe22
1fe0f5fc0f2a05eb
eb0afaf2d6f3f820
0d0f1bf201ed0605
311bf90b021b3339
fa070bfe2254eee9
f65ee4e0dbe01035
0cf426e63f25c4ea
e045da1b32f92527
fb2124d71ad3c408
e905fc0fe50ee92d
1fec01c8011203eb
1e18dc28fd10da35
21cc1c06fb0b2611
22fcfb1acab907da
eaeaf2ec3816c902
d8f4cfd7f534c32d
03d50710070dedb9
4659ddf0b5d00e17
24e71feb342b2c14
0724032ef3defe34
09e1f132ec02031c
d9f71809e7eef13f
fc1504cd43ecd40e
c7d8e606f2113a24
12062816000029eb
0b3adf1a0dff1501
16e30d0234dfe0f3
02e3f50110e33824
1ce230ba0b111c0d
030ee601bbd7db16
2efbe8f6ffeef8ea
2831f91ffd0e161e
03dd0e0109fce4bc
525ae3edb5d81710
12e11de1282c2a09
1227092ff1dc0730
22dee2d83410d9e4
1a0ff202dad61901
f5fff0fd1022d5ed
1b17cf0c0124073b
f21732eae20e25e5
f01be3f7da4d022c
f4e10ef35202dfd3
1fedefeb1af418f7
24f4fc0f270122e6
1c220b12d2f70bf3
74d41c1a140bcef9
2315ef1bcbd71b08
1af5f7da17f718fa
e73afa2d130aee18
33ed4ff0e0faf4ec
04230020ddc60725
28f0ded92d1dd6f3
21110301d5da1105
e300e6f31524cfea
1819d115fb1d0242
04df2f0f17e200cd
d2eef11bf1ee240d
fa180e095af4e4e6
0e14de4fd1dafffa
3a2d38f31f1fd8cc
f43ff832c0ed1c18
02b3e70832050aed
1f2b0e09fbf90057
d6103ccff6002f0d
f0ffdb0ceb160bfa
12df08ea2db7f7cf
3802ebe811e822f7
1eab10fc21f61123
f134ef0d0aebedfa
f90febff02e3d211
031a0f061ddf1e34
0adb2c0d0ce6ffdb
dfeafa1af7e9211a
fc22111053eee7fd
1518df55d5de0101
22f531141026c1c8
0a04f4ce2ce1fee3
f10123a725f1f626
0e3529f9e34c0212
f1d500da28d5fef2
fd13dce8e9e6fc24
e70906e719fdfe02
040ae9dace0eff1f
040fffdd26f2e7f9
2e1f02f2f811e50a
12e12c131f0de2fd
19eb0726ebd8fd00
17e40eed2f0316ec
ed0fda280af31c14
2de8e8d40b4106ff
f627da55e1096673
11f0370e1a1dc3c3
fbfcecca31e1ffe5
f70909ae32fef223
193d22ebe64afb10
e9c90ff70bf1f1fb
9609ebc6f329ec2d
f5eb2fffeb0eeff0
0018ecfbd12f1c0f
f3fee9ec352119d8
ac13092205fa0337
f2f1d8001f0af2e0
243cf8081b092914
dacaebe51d0ef3e5
ebf9f722caef04c5
f2ee330eeceef3fa
df07af06dde71f07
1ae90fc914f2ee24
0402ecf2cdef301b
db1033e866ece9dd
13080952e9dc02fe
efd505fa0af7e800
a811fad7f532f03e
f0ee1cfceb19eaf2
011cef00d92f1e1f
dce52f09300cd0fc
ed05ed2fb80cff1f
000bfbde1f1505e9
e5e9fe16d5cfecf4
0adae4d2190bc5ee
2b2ee01af516e81a
25c8f839120fecc3
ecf6fc232d07e5f8
14d056e91d0ce2e9
d008243a1c1d171b
fdebdbf52fcaceba
1215dd16f504f703
c50adfd90a2917fb
da24e7e4c7061708
f9ed34dc1f0cc80f
1e0ec5e1e9e110d5
dbee2dff301bcf07
e406e229b31c0833
ff08f3dd2115fef9
eef5fe2bddd9e7f4
2bd117e2f1cd04d5
1b0ee106f60b1314
27041ebd1512e711
0836e0f8b3fe3611
10e7e1f03d18f2fd
0321fd06c4fa013e
03f118dd03f2f6e3
3030ec2fd1e22e0f
f2ed30f22215b614
da03e7f520121704
ee02db0c0f40eff2
1a260522a726cd2d
ef02d605ecef0a10
e31a0d050f0829f3
e93a2fd626e430d9
f350de01f30122e5
34da20e0ecd301d9
1f07d607ff001714
2e081cca1308f90d
012ddc02bd073510
f3f110df3cb5f4f1
361bf62beeef1aee
2ae0f010fefaf606
c042d83cccfb0906
000607e3edfceb01
e22bdb04eb1df047
31fecbec261df8f0
fa051d3dea18f9f9
fce208001e0108f5
342cd1eaf5df2d2f
ff1cf810fdd6bb37
defb1400f30cfe35
cee42008301404d3
f1f805f5ffc50009
dc0f510928f8f2f3
3b3fec5adaf13920
e9e60cd831b0f3f2
3b17f32de8e725e5
35dffa04fdf4f604
c340e62dc2f41513
b7f1f8d2e4edaff4
1b23e6dcf5043c18
160505ff011ed3de
112bf9fbd2270f17
2ad514d72400e95e
e813e2e6e840f73f
ef0f1fda00e0300a
ee113620eed6181f
edecf10b270624d5
481912ffe113fe16
17f808e0371316f4
f046c730c2f60ff2
0b17fdea0306e4e7
ef26f10e0efc2242
0ffbfdcc302ff8fe
ee00d820fa09fd00
b5f10bdbecefb709
1828e4e6eb00431b
1efc1302102dc7ee
082609fbd8350c0a
020fe7020b04f101
1517eb14e0ff0dff
29f82abe2efddd02
1308d6fbe5f70c0e
e5d1ebd706f2060d
21c6ef0d01f00813
f6d720d6100afa06
db43013cd31d0b11
1fe0ed0be0d3d8da
1a411bc60317271f
21f2000c06a9c8c6
1714f33dcbcc0204
fde7fdf2211ce2e8
4730d530dd3ad0ea
06fd0fea0941de13
e1f8d006b4040329
0402e104fc01f302
150de51fdd0009f4
26001fc52409e0f9
1b12ccfadffc100e
e9e72010f5e608d8
11ddee2adff620fc
06e80ee6f4d9f311
050c031dd3022422
e4e6f7f5f51110eb
1c430cfcf5e54937
d1d7d4e0052b04da
e5d3a81ea80be100
def2fefb3924f716
e23212db0205251f
5217e8190a1ce020
e04b0726c5f60a03
fae1f4ee19d7edfa
f007cc3aea243000
e80f12d90bf7dee0
f8130a15ed1ff4ea
e5dc280de6e309cb
0be2ed21e0fb1cf4
0df00ee3f6d1fa05
0b12ff23c30f241d
ed37f0e328d5d5fd
2ae9e31af5110407
d8c438ca3201ea14
dd26e106c8e212fc
fed502e9e2fb222d
2d12e5f1de0e0d17
161cf8b4030709f9
d90118faeaf82e02
f5cc15e5f8e7d923
ebf5170eec3733e0
f8de11f13deefbd6
080f4a13dfe81a13
ee081cf61d0f0ad6
d9e7dffbd508cf38
f2ccdfdff112d8be
0638c9f9eef1452c
f42df1da2dd0d709
26e2de16f7050308
eab732c823f6f311
da2edd07d9e613f5
25e7170d0bea0807
2515de34fdf1f408
261315e211e9e9dc
2af60e06dc0f3617
f31221d10cfa20de
4cff10dcc31a3510
dfef11ed0823c1e7
08e3e8171a2f37cc
f7f5fb012fdf19c3
e249cc00cef71831
1bf523c41a260104
102ece45ef02240a
09e7caea06e50c27
e50926bedf0b00f8
f5e5e8ce13f1d6f3
105a1223fbe91227
23de1c0b00ecff07
200cdc3406f7030a
281204e917e6f1da
13fe14ffe1173f0f
2dfb10fb3c00f21d
102ef840ecf84209
2cd125bdefecfc1a
361dcb00e405fbed
efd9040f0404f419
18efda2aece0f734
0416f1e8264720ce
162cfcccecfcfdee
2ffd0bdad7d3f5ec
3c04eb38f81406e3
10c927ca39f0f2f6
f9d919f81d000610
f2d20ffc3a1fb4de
f9001526e2332218
0bf1d3f803cbcccf
160d1709c8190523
29ed0a0841f6f119
1a25f044edfe4811
23d322c3e3daf21c
3916cf00e10302f9
00df33fd01f613cb
5bf624fc09eef70e
f90bd5f3fe03c011
0620e617e6fe1a42
070001db09fb12f6
242411f40f491f1d
e2e3de12420ccb18
f9effe09ebed2de9
1edcdee62c25f9d9
43221738af0b4afb
01e437d307e407dd
eaf6d00cd22109fa
110534c9e5e7dce7
00ecfa03cb16ebf3
34e30dd41b09fae8
f654f704f00d15ca
07ec37f003ff1ac3
50f823fe05eefe15
fb09e2f4fbfecb14
052fee13e7fb1648
011eeeda30feee0e
fed51a22f30513ef
f5defbd8e4f4fa03
1a41db1dcd0b1900
01de45ffebfb0a20
fefab307a61dfd23
e1e0dcde3215e5c2
f202e0271b21f341
e8ec09e50ff0fe13
141302fac2f52c16
03dedc1afceeee14
f73fec0dc0ee062c
b7fbedf022dfb83a
dd05061e0320391c
23e90de014d5e1f0
0b0a1afd28e31d07
062de2db340bf006
fbdf1b2bf5151fee
eae0fce2dff9fe02
2540e228d913110d
0effdce71901f20c
f535eef32f2f1145
c9e6fdff11e1df01
dffaea08161714f1
edf4eee940c0cacf
05264b1eebea0204
cce633e22207f3d2
e00fece6c7f329f3
e6f6f00d21110600
1e05f42ced43fb1f
10f7ebe72aeab1e9
0d20f3edc3102321
f10839cd212c0918
2019f362edead6d7
04ecffdaf02dc7ee
f0220225e53ef6df
0d02e1f80c00ef1b
ea38e6f82f361447
c6f0f707ffdae0f9
e3f5f2fa051715f9
f1e000e2f4e3deed
08d3041eba291418
e2f70ddc34f7e402
f230f6e029e90008
f3dc23c61136fff2
d41d0f0a26e62201
ede7f1db0f18adf9
fe36fd18cc4d1ff9
ea12d1e8452fe0d3
e8050d321032150a
cbf52ed405d0f11d
0a2e1443f62fc222
ffd1dff40cddf5ef
26fef7f2fe4129cb
0600fa161b15f81f
1f07b80db80b0f0a
f8dff1e7ffddd9f4
01cd081ec3230e11
d7f515d43afdf3fb
f829f5e518e6081c
f2cecef30bd5b3c4
201dd715ba0e0514
13def8ebf9cdc401
fb30d6fdda162007
dcdb18eb2430dade
13ef2b2d0cf508c9
0a28e8e639f8eded
1905cee904f71619
14ecc006fbd4de21
12161c2cd8ef15d4
17ebddb2fffa1f10
4804da2cefeb5322
f5011ed104d61519
ec13de21d201061b
10c71bee20f72514
0f05fd04f91d0429
f3c6cef507d0c2cf
1d25ce13c31b0505
09e2eceffbcec1ff
ef37cc00dd1c1bf9
0b2117dd43f5e005
31ef313b0d13f6f8
1fdf07cdfaaef9fe
1127e45705fe0412
d2e330f229e0c3ca
ff27e3ce40ec2d07
02c201f63df6efe3
0416040beeee30d8
09ed040404f2e615
12f51242e1e3ef14
f8e8332bee10f5ea
3c0905e1c9242e04
dfeff1ef2efcd802
13eaec42cf1c08ff
02c5d5e2e9dff2ef
0020e526160e01bf
0c0a1ee62cfbdd0a
34f52d310e1d0807
1ae313d203aef3fd
1a26ec4622fc0b12
0afaf3cff8cbdffa
fdebbced06fee20a
e4d3f81b03de1127
cefde43406fb0300
ead305d1281ed61a
1d23d505012b5a07
e4c00ed80a0ebcf6
ea0f3719ee0c4703
e5fffad123e9e6fc
3904dc0ecc0a112a
0411e6fdfadee20d
291eed2ddc1044ff
d1c0f0e23fe92e18
1418eeffdfe8bd1c
eed8f4c8e2eccaf2
28f2e9ed10ec27f6
07ebfdde0ed6f2fd
fce6c5fbfbfde809
f2d7051707de1a1e
c1f5ed430107fc02
14ddd113250ccc13
2404e418f501fdf3
e2f5f90af811dace
081af5e5e120111b
d6c6ffc5ed1fce61
24d9d34008030305
39183ac12e10dae8
1bfe211102301616
ff081b0024b2b7fe
0130ff37ebe3fff7
e2fb25bdd40cdaf9
2424f7fa0b290bff
dceffdb2f1ea0ef9
0242020be833db06
d402f40e30d8f61d
123108ebe4121228
05d8c7191b0fd815
24fee11cfb0403ec
e1eceb09f40bcee1
001ae5eef31c121e
d0d4f7f0f28dd618
315d1611d811082e
c2eadcd41c08cd09
1b1ef7f5e00ffc03
fdc9f401f6c8fa02
0506d32402fe1fcf
0bddf8d7ececd1f0
1efc141c1905fbfe
26e7fb1827eff815
f3e703f308080637
c8051bef0fe1d723
21e7f426faf52413
dfda26d5391100b7
14f922ebfa110108
1c093fb8e428c028
060cf31cd60c16e4
c0d8fbeb028ee009
305b180ec517fd2d
cdeae0cd2407c20e
2715eaecea180105
26e007030cfcc5ef
2613de45f52b21f8
f2231fee40e1f400
26e71236fe30e70c
f8ea0ae836b7bf18
16d832090d0c100a
c8fb2cdce719ee24
1107011dfff5ee0e
e0eff509dfd3d7b5
2229121f090b07cf
d7c847ec0cb4030b
4d0cf22ef4d74fe1
28d1d0d80907f3d9
0c0dfc20cfff02fc
e5ea00072a11f80a
d71810fd00f217f5
26d3fa0417eccbf9
2908db45ed2a27ea
fa3613ed48d2f8e7
26f51241032de60b
29eff0e2ed1bca1d
31d91556d715f0f1
0ae0eb012fe805e7
fd0c1b2d204431ea
e0bd19d033cfe00d
0011d10cd80f3607
be1a4cd02af0c723
2a210103ed0528f0
0ee6fa000ec9e8eb
e94b27eb0efbfeed
d60f00df160cf202
44f430172d142720
feedfe22eef2fb0d
1802ef1627e3d536
cefd3d2333ede412
0136f728f22a1116
2ce0fde3e01dc81f
28d21357e111f5f8
04d5f2ff27f7fdef
fd0b1823232f31f3
b725e40bfcd504ef
e530e229e2031bf5
f30aeee9d6dae3dc
fb1de231c219fdf2
db14dde21905ccf5
1dcc100a231bea1a
04d619e21318f0f6
2644f20ae827fd13
c6ea1218f7e4e0f7
5f1f001b110654d1
03e0dcf729f3c024
211fcd28dcf509e4
edeee6fdf612f630
1524c41d03051c05
152bfa0931ade3e6
fd1549102a1ed2fc
d024f0fefcdd09f7
e935e528e90114ed
030afdded4e9dfe6
0613eb3bc81c03e5
f4d5c1e2f3fc01f7
e8d3e925c31100f3
0814ffe91dfaff16
2e170633ebe81f0e
d8e0ddc80e010244
3823efe82359442c
fe0dd8f6e1ecd3ef
f40f0470f51b4500
e5fceff606ded420
2c10dc05ff241fd9
dddb0004f3e10413
0f0ef626d70fd701
f7e35befec0c01f2
fc0f24ebdaf31308
dce9100c0af0fcd4
1035f529e6f832ea
f9d1b8ebfafcfbf9
e1dde923cd13fbe5
011f01e115f1fe17
2416153aeaea2511
b51002eef4d6021a
27f7ff44f5f341dd
db11f7d6f6e5e5ef
2210ea1bda2d2aef
07a6ffca1f1d0319
1d30eff3d806ecfd
0efbf3a9e5cedd15
f106fc13eaf35608
b1ddc3cc1400cafa
c329dee4c62f250d
d7fe190000cfe50f
36e11812eef406e7
f9c0d30e00d00e1b
08fa0cfef01209ff
071df41211fa2adc
faeaf13510051729
c308fe07f5c6f916
1ef5fc30ecec40df
d71b00dbe9e5f303
240ff613ed1f35fe
ebe4e30508f0e4d3
f7f8f6171038f7d8
1aff12d3f5fbdee3
35fb39f8e616f110
bbf9e6c902e3d524
18171110350928fb
f01330d017d609f1
e532c537d81258fd
d9fffa000c0fd131
f334f4051e540edf
e3eaeeda471cf8f0
47de1344f4fe0efe
e01303fc15070a06
fe25fcf30707091b
17bad0136dfbf102
04e716f01b390bea
eeefe5fd05f1e4e2
f3f2fa190332f9dc
1a0d16dcf900d0f3
3fff3201e50bec18
c2ff1ade020ef108
c4f525e9d9f5f102
e8b6ffee39beefc7
bf123a09f70f2402
f6f8020c05fad5fb
231900321b160fdf
19cd0bd43cd3051c
34fc1e05ed33dd02
c3e60e0cfdf7094a
240fe84333c870f1
f5f5e4e615f00eeb
f3ddf30f02fc3702
dce8ffdd0cdce00c
0cd5200fdb2f2df2
e101eaf40efaebe4
32f4f6150b401720
c5040add0b15fd02
cdf427e0d0e9f810
e9b506ee32c8efd0
af1136fbfc1322fe
ea24b8f91cccfa02
d6fcd1f3e2203d09
eef4f10a2efbf713
1df80943071a25e8
f507e5f2fddfcdf3
291b4420eb27fd1f
07eee4f33115fb47
231adc2a05f21219
e5e9d9eaecfce51d
1802d928ef6706bb
0ab8faddf2bcf464
3809013703fd1839
d2120d07eaf5e903
1cebfadf04f81e0e
fa0fd4d1040205c8
e93a0203f8000ff4
dc21bb0119c9f907
ddf5d7f4d7213c16
f7f0f40b41f4f912
200b0e31ff1d17e9
09d519d8d4f0d446
f6e7332e482e1627
f5e0fcef01fa1316
1ef6fd1cdd172ed8
08ecc5fb25bad606
1e3cf9f2f5201af0
09e917e907d80df5
2a16f0efea15f7ee
ffea0ff92e16b634
0c03140904ed040e
e81f17cbfdd4dc20
1edd2e23da161119
de11e9e331e8110f
2fe8301d30f20d1b
0c0ee1143afddf0a
1032ee25d2122b31
f6da15cdc2edd645
f9f138294a2c0f2b
f5e1fdea01f6130c
25f9fa02d5252ec4
0abf1dda0a07ec0e
f514263f021f3ce0
d316f11b10e5e209
191152d60631f902
071b13f027edf21b
1c1ee623f12315e0
bbf428dc24d5ed5f
ed21e6f5f71af008
2211fecd3dd5ef13
030324f2defb29fd
e719fedb00d320cc
f1f1292e14e012e9
d6d7d71424f6e9f6
12f326fff817152d
caf818e8f302eb25
3a0b203c190c262d
0fc515df0509da13
eb0d2b42fa253be2
c219ff2603d4ec06
261b4fd60d2de7fd
dcf915d9f4f5f907
d5b20606061bfcc4
f234efe50f00d509
0f0e17e1fb1d4ad2
28ed03d027dd0a27
13e41b0010182c37
9dc301db38e0ea3f
241d2b3af5e80afc
23dae0d5f3c1ed04
210f4f0118f81ce0
d00dfdfcf2d2c6f5
0bf91624cbfffc16
f4eafec400e503ff
264df1fee81b023a
e9fb0610f2e2e109
05fc06f5e4072408
ddfe18ceff00f704
c8b4fd170614edce
ee3603e103f7e705
101110cd0b203dce
f105ead720f025f5
0417edf6f3fb0bde
e60a92d7eae7b013
1409330d1bef5206
ed13fbf405e106fa
f8130bfed9d317f1
e8f2e1c1faeaf4f7
26deec2d061024ed
f409260a0714ed07
1840021cfe312a05
1af1b2fe46b4f019
1420ec1a295afefb
d7e9260705e1daec
09ba0a323726f6a0
e8d603f737f2e5fb
3310f6faf40007f4
fb0cdfcc10f024fe
021beaf3f3fe05d8
e0018ee8eaecae16
12f3310f1fe74b05
030efdf5f4e0f6f3
16fc0621c4072dd0
dbce13d0ede9df10
f003101cfd5f2deb
f2121df118d0e6f5
e149460a072bf911
0e00c60bf1deb1d9
1ddf052012fcce99
fb1ed307ffeeeb11
f511010ef8ed2603
0022daeb1104cbe5
f11b07f6e02d12f5
a4fdda07e8ebf908
6627ec1edd03ff2a
e9f81fc70bdff71a
0ee8160bfff113e3
fc15f8e9e3e6fefa
27f8091acb0a1cca
d2c81bc6fae7eb19
f4ff1821fe5531e9
fadde5d8dfcaf229
00035df40b0ece02
d512ef9cf30ee11a
1e13d1f0fb4b2be7
e3e9fbc8f6bade1f
f7de010907fe17eb
ffe9d92ffdf5dfe9
150c18fde8dc4cec
f3ee23000ef50709
1500f706c8fe0907
a324d905ffe4e316
f0ef2643ee4a151a
ebe6e6d702e6c42d
1a150ffcff34fd08
e60308e8e7e93c1f
fd11faf5fcee232d
01ebe0e2d6c6f62a
f50565ee12ffc5ff
d625eb9bfe0be71b
1215cbfaf75330ed
cdecdef0f197d114
042c044417fe202c
dee9f8e60d092608
08ca12110e221bfc
ebd8cff2d2fbc50d
ed1d12effc1308eb
d0a504e902ebedf0
0ed6dff3c9101907
def4e0ff23eced43
1ed9db10defff2d4
fb11fd072d0efddb
df0534fb1721ee11
0f10efe3eff7db55
3ffe11220d4a15eb
f224b9eefdcaf52f
3300ebf9fd03f6ef
c3ede4eff9a4d120
0d26004012042f2e
d9faf9e20a162803
07d011200c2120fa
e726ff0c03e8d710
240ade12fcf20d02
b63ef3d6d6dde6f3
ffdf21eaeb6011cd
cdf3cdeefce4d305
02f5150ff9ec21f9
fa3d0b1c3edf0823
1e48161bf9f801d7
fee410dfe0caed23
ef3135fc3d033d05
bfd80ec813cdf116
ff4b0225dc30de00
f318d9e8defaf1f9
f50104060a09fadc
0c0496fa15fcfbd7
24f50cf5bb220fd4
f524fb0300ded419
28fdeb1301f60d0d
bb43f8d7cfd7e3f2
f9dd1bf7e75514d0
f5f9ea30ed0ed443
231128fbef1639fa
d7182bf50210fd0b
07ec3f0bf6160909
05f01affe914e8d5
eb022b3a0f0c1dfc
ce17090bdad6d5f0
2215f20000251101
fad2ead0f1f6f267
0cff02e3eb4235e7
d21bdac6e5ca083b
1af1fc44f0091329
f901f4f6f9ddc6e8
13ee36e5df3bf0e4
10f9e2f22dfb251b
09212242ff0fd409
e9fdf63bf60bd744
2d10180deb0d3b06
cd1732ff0008090f
08e1360be01a0c09
aae6ecdae5eae920
250cf8e1160365cf
ececf3d3dad3fcd8
0af32b3af90a29e3
df2bc70404021be1
24222efc060f14dd
d5fceebe01f4c31d
2b2a2504db23f606
2402e9f206d41e13
e91213072b1de1e7
e2fde7fce6eabe05
fbf52e08dee90b07
352504250ed413f3
280a07fdd82435e6
f3240fbb19c2fa0d
fa17eaf12ce5edcc
aaf9ede0e7dcde12
2503eeea100d57bd
dcefeed4e3dd09da
0bf0303afc031cdd
e543f503f5cb1710
23f9f621ea02fbfb
f118f4f11e0a0519
1a1925321f071aed
c726122604b3ecf7
1fea092a0a2ff7e1
faf8f0d40edae537
180917faf10126f2
f0e7d9d10fe901b1
1d0738251c10110a
37e8efec0cccf720
544646e41a360adc
1eebef1beaffcc1a
0a2ac5c81cccf7d2
f21fe4d916cef827
fae70235ee2049fe
e93eeff7ebcc0f09
25f0f826e0fcf90b
ee16fafd13040319
141e243014ff0aef
d3d7c5e7c9f0bd21
1dda0c021933ef17
b02004ee18d7fa01
d91cfb04234354f5
fee6dc02d6f900f2
f13319dd0e3c0ff8
d91507f803f1ab09
f5ed3d26d21bf9f1
ca16cee0d61aee16
29eaf618201613e0
e121e002eaf6db0d
21d5f803d8200fd1
1d04dec61efe1efd
18cc1ffef43aebef
08ba0cfb0904210c
2426e918def2ffc5
d4d8d0e7c7f2be27
17d714fc1924f419
b5190ee221e3fc02
da1ffa01214050ee
f113f9d9d4c0f021
16f60ff41d4cf7f7
02fcedf9d00ddf11
27e5040ae3f70ab2
1ce0ebf7eae20623
39def1f0e7fe1507
db1609dde9e70d01
2a14381cd1c919df
e912be0afdebdb14
262fff05fd3a27d9
010302f308f2e128
e1e41febb33c12b5
d8f1cbd7fd20d3bc
031601233620fc27
cf1eed09facb0cf9
0534000de650e01a
f30defcedacce92c
1aea1cf52248f600
1000f2f3ce07e314
18e9ff08e3eef2b3
b7e4e0ffdbb7d52c
18fa29e7011b1ada
13f5fdf0d2e7ce03
2ae23ce3f86615f8
1ffef1efea300613
100124ea3139e117
d7f3d4b7d6d5fffd
121a0e38e7002de3
e931fcc81df9ca3a
17bee7feeef0e2f4
c713dcfdd6e204fe
cc09f405ee1e0a0d
e0eff2022d0fdc0a
2a12ff1c0720e9e6
01ffe4d9fd16e515
082c22fae82c0cdb
a6fde2f9d7b7e223
1cef26e6f72f1fd7
12f9fef2d2f3d0f9
3be349dbfa5714ec
