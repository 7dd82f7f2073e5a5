1ae71b050e03dee0
110e1303d1073127
01e80f040e25dcd7
0528fa5ae8030323
1f0cf3035e0d1100
1112d6fce8150b0b
e9d2fd2df6d2f220
ee11bb16f4ae24fa
fbe532e31208f5f1
d52ac91a02d5cafe
fc161c4c191405b8
130d0b2be417e5ec
eee720b9f1ecfdd6
f3280e12f9294321
06d4e90d1a0ae01f
fee1cf4bf20f36ec
1a16382311f3e8ea
df12091bf4100226
f9aa01d00ed3fdec
f40cfdfdecdaf406
e8e1050f33dc070a
fe1f0545d404fbfa
f3f41b043f0e03e9
162c030923e9fc1d
310bfc4747f6f5d6
e30ff305effd2e0d
231017d40d3d19f5
f520f10bdae83c2c
cdfefeebf9d10ef4
393abef820e9370e
fab711cf2111d8f5
fee1cf4bf20f36ec
1a16382311f3e8ea
df12091bf4100226
f9aa01d00ed3fdec
f04cee16d0eafd13
04e93cfa240dd904
32ede90cd8150803
05ef09cd12f6d9c0
f2241f2913fa2ae1
bfe523ec25f7e409
f3f9f526d7e1121e
2718e2f3f729f6fa
caf7c004e708f608
ffc4182b0430d4c7
dd0edd06fbfceb2d
f5031e241be001f0
ffeade6bdd120afd
e6e2e92b17e620ff
2541f3ffddea20ff
13bbe4e0f5cce3d4
f04cee16d0eafd13
04e93cfa240dd904
32ede90cd8150803
05ef09cd12f6d9c0
fff40b2796ed0e3a
080921040404f9c4
e83ae113f01e02ef
0cf9e0f913f011e8
0f07e225f801fa07
e6eb011c0c220ee9
0326a91c06ffff16
e9f318d804faeadf
f51edf25fd282ff0
0dfd101b09faf6e0
cf3e091511e3e7fd
35da06eb513ecb1b
2b2302e50adf580e
f416f5c11ee41b13
f0420011e62b2914
bbfe280633f2d5e9
fff40b2796ed0e3a
080921040404f9c4
e83ae113f01e02ef
0cf9e0f913f011e8
f5f6ecede7f7ef0e
09f7f613aefd23e7
0204f226e2f22a12
ff0fff122bd3e192
d44bef12b1f71b2d
f80e02dd241dd00b
11340803fdd7ec0d
e5d52afe3de2e4f7
03f5104404bf2502
13d317ed07e8fe08
0e16d222eb33ff12
e8ef0db61dece519
1112e727fedf240b
fcdefa14080cbe07
df47c9e6c80cea1a
f7060aef12da030c
f5f6ecede7f7ef0e
09f7f613aefd23e7
0204f226e2f22a12
ff0fff122bd3e192
da4fd624baf10b13
1cdf31001906f8d2
e81dd630a6e02808
e3d9f2ebf8f00fca
2af9c5f504062b08
1fed010a2c2fec1d
f01e9e171b3e0a23
1dd817112ce705fd
1728f218f10a0d13
f31010d30901ffdf
07f9e812f8e9ef0a
b6e0d6d607fbcc21
013009f4f7ef0108
ffed010004fbb7d4
06d3030af0162302
06ffafdc21f31208
da4fd624baf10b13
1cdf31001906f8d2
e81dd630a6e02808
e3d9f2ebf8f00fca
de3bcaf6ea2afe14
fd0412041714040e
1f13e134ca1efc45
c2df15d00a11f9e5
ed0be422b11f1e08
1abd38ea07cdcb15
101015f2d51b0618
fd16b6f62cf8e7ee
e931e3da02db0329
02153dd127c0f6fb
ed16fc1200f305f8
08f0ecd62027ec22
06fff20ef6e10907
ebcafdcfc81c1414
f0fe0df7dfe54f1e
dddb1c02fb0bd8c4
de3bcaf6ea2afe14
fd0412041714040e
1f13e134ca1efc45
c2df15d00a11f9e5
19f83711cff75a0c
dff127c61ee9c0e2
ff2f0239e9d8fde2
14c1242921de151e
e72cbc0c05172dfd
01e705d63b0707fc
f5d6eef70e03fc03
1614f924300227b2
fb2d0338ecec17ec
03f2f6f40a10effd
00281219cd15f511
ba132afa051405fe
22f1f22300ff0917
25d11eef03e3c6df
2a14e730fd08122b
24b4172310f0e2d7
19f83711cff75a0c
dff127c61ee9c0e2
ff2f0239e9d8fde2
14c1242921de151e
fb09e729f1320ce4
f4bcf505f911d1be
071d0926c0e8fb2c
2dd7fedb0fcfd6de
0d34f409ef23090e
0bde35f73f28b4fd
3d02f3f7edc4d123
e946f4e40c11e0fc
f91bf230d3def82f
11fd1e38f018c606
0410e701d8344af1
f0f30cf3ff010ae6
ee35dc1ae4fffb05
00d909f111a805df
090ef81a03e6f2e4
f6fffcce19ecf025
fb09e729f1320ce4
f4bcf505f911d1be
071d0926c0e8fb2c
2dd7fedb0fcfd6de
ef27e41a0c14272a
f1e01007e01bc620
0ed8ea2bdb014830
05d515000f05b518
de0aece3b107f12b
02c21eeff00cd4f2
ec052306e31de61a
e6f8d50726fbf4eb
230bde08d90407f3
010016f0280ce31d
fd2c07edd4f2170e
0707fb0149d2eef2
280bed631512f32b
0fd742bfe2e4e2ee
010bf1fbccf7eeea
dfc6f2bffb113ce7
ef27e41a0c14272a
f1e01007e01bc620
0ed8ea2bdb014830
05d515000f05b518
00f020f1c413022d
26e6fcdc04eacbd3
c61217eb02ed34f8
def21101f709e3fd
1e19f8370bd1f806
c8cf14e808e6eacd
2a05d2d1c0132213
05e141c815e71a01
dbefe2ddf609fe1c
01efdad705fafb1b
2030bd19eafffd06
051a1adb322125f8
1d38f8fbf1192811
dae2ccd932f6db22
d60b1237d1fd400b
03c83dd9fbe9edf4
00f020f1c413022d
26e6fcdc04eacbd3
c61217eb02ed34f8
def21101f709e3fd
2cedcd08f4e5181d
e7d9dfd920daf80c
0649e8edfb054a2b
f8dd2d18e2e7f5e0
21f30b1ad71ae915
36e6ecf61e22f2ed
f717f40dec290604
2014f5d4e004f20f
3d10e7352a1a1920
0ad8fbc81b0f14e8
eb3bdd03d5f22817
10cf00c618ffb2fa
0714f221c6d633d7
df214af549d31a07
2a1016fafae80702
23f1fb133adffcf6
2cedcd08f4e5181d
e7d9dfd920daf80c
0649e8edfb054a2b
f8dd2d18e2e7f5e0
310403ffdff90c20
17be08dfe012fbec
2b0304f4d2c1f40e
1fe21af3273c09eb
351d1505d9f03002
f1da22aa40efedef
0a30e72cef1f0818
f0f30ff6eaf8fee6
db13d9f9021ff511
d7ce2deb2de1d31f
00d10853fb3f3618
20c4101e1b02f93d
08f912dec7f82119
f9fffed61917d1e3
ec1307242518220e
080313fd12aef409
310403ffdff90c20
17be08dfe012fbec
2b0304f4d2c1f40e
1fe21af3273c09eb
2b0e1a12dde013f9
dfd31e08d90ac81c
0757cb02f9f101f3
37101a0f3f18d3fd
0c4e02454b0efd17
fb09160605dde3f2
1e26ee0ecc132412
e1f7e7cb39e00f24
46f9c10fe2082913
1b41f6fef8f5dcf2
f5fafd0ac20c06fe
07cde90127d9f5dd
1024fd1af7ff1701
fbef10ba1df60ce5
cf1f112de9fc0957
02ef17fc20f9f002
2b0e1a12dde013f9
dfd31e08d90ac81c
0757cb02f9f101f3
37101a0f3f18d3fd
e601020efd102614
daece727f116cc1e
3c0abfe3d833e8ef
fed7fbff2b36f3d8
0a34d438e2100de7
d82715f5111c0502
072a031e03162d08
eaac16cfe1e2f4bf
10f5abfdf9400e07
11f8d3e71ccef4f2
1c310d2bbffe0fff
03dd130bffdeece4
fa0afd2ef2d926f2
06fc30c52a0dd704
dbfc1f1ec816f31a
12f1dbee1327e1e1
e601020efd102614
daece727f116cc1e
3c0abfe3d833e8ef
fed7fbff2b36f3d8
fc27fe03dd2d0d28
f53c0ce50f121dc0
0e220221e1e3f8c5
19db3007fa0fe5d1
ff2de4fde5f9250a
12f6f0f1fde3c112
b408151bfe08e910
0fdf37cf02fec9fe
33121f02f80fece7
eec9edda18db03db
2302290bfcf509ec
eee1230329c5c5ed
3a23a92ed91f310e
fdc616c10101ded9
22f6edf7bce610ff
ee16d7f118ffe51e
fc27fe03dd2d0d28
f53c0ce50f121dc0
0e220221e1e3f8c5
19db3007fa0fe5d1
10f2fc0adb351400
cef423e50dcefddc
00142805d5020bcf
ebc922d41d2cc72d
e72e0c2d2107e1f5
ec21061306fed3de
fb14171ed4091512
dafce4ef080ae6ff
de2ae2f9c40213e2
ef0d31eff922fde6
bd26e11225f2eb3f
eacf17d70aedc5cc
0106ca26f5f320fd
fada0f0509da0732
3703182bd6462739
f3dae7fb4b0adee3
10f2fc0adb351400
cef423e50dcefddc
00142805d5020bcf
ebc922d41d2cc72d
ef160200d1312406
3af1efd916d3eefe
22ef071ce3f71521
f7f0f31b0607e7e8
0de0c919f5012e00
eeb42de404befae7
1826e107e9eff40e
10ca4da423d7ba00
320ce401d42417cf
e223fcddfb04e6fc
102d101ad8c3182d
0accf52afa0b1d21
ec1f090ac8e91efc
cceaebc7fff3f7c5
fb07d91d0d05281a
ee01c8fc0cf21421
ef160200d1312406
3af1efd916d3eefe
22ef071ce3f71521
f7f0f31b0607e7e8
0f1c1afcda26521a
e3cb0e1bfc120c50
0710e732ff022c18
01f71e150049e611
1224ef1df3deea20
0ae6f1cc01e600f0
25071f3f0c3be6eb
c3ef1b001809eecb
02f5c01af91232f2
eedcf7f120d812ee
024e3428fd050d19
09f435d82e13fefa
fcd6ebf9f61c17fe
09bd0eec21efb5fd
dde3fd1bd0291b32
e503e5f23ce5dd0b
0f1c1afcda26521a
e3cb0e1bfc120c50
0710e732ff022c18
01f71e150049e611
fb1ee937d1fa29fb
fae00a0a59e3f414
32231f1300fb181d
e6000a0912d0aae6
1904f917f009e22b
0fe401c2230a02bc
e60b1adef200121d
deebf80e36d9f732
2120f31fdefad703
dfee0f00e00ed0d3
de2be73e2d4d2a05
de010beb0ceaf3f1
f644be0ffb1f15ef
ededc3c11508dc1d
dae1db17f1c914fd
e80c07f411faea27
fb1ee937d1fa29fb
fae00a0a59e3f414
32231f1300fb181d
e6000a0912d0aae6
2c0dd31ecb071ffb
f2ef27d02246fae9
0e2ce90cbdf72927
43e534c12ce1dd02
44e43f0af3132228
f4f017ff1bdce1dc
0ee6021fec2d0b18
ece5f61cc819011e
ff13f94cf90d1bca
fdf212ecf40309fd
1710fee820290406
dee9e4071708b915
f947f929ea191517
190a02c907f31fc8
f9301505b52229f8
e7ecfb0dfff2f429
2c0dd31ecb071ffb
f2ef27d02246fae9
0e2ce90cbdf72927
43e534c12ce1dd02
20280414f41a2a1f
e3f22a0b13cff6e4
e6302735f318fae9
13ebf9d813cad9e8
462ed240e4fe4cf4
ddf72cc0f70ee009
37f40501b5152012
03ebe6131118d606
f337d524ba21e410
ba0a17db03d5f012
0b0809e2dfe418fb
f7f7c5d2f2ea37e4
d717fb39f7cc032d
1bf0f80d0bfcba1b
f602e90b01f40012
fe030b1f02e2e41d
20280414f41a2a1f
e3f22a0b13cff6e4
e6302735f318fae9
13ebf9d813cad9e8
d6230b02f8e73201
fe0cb8fef0f0e6fe
3512e40cd70e0610
bee010c9f6d8f9ff
fa66053af9f423da
f2e40616ffe12de8
e7190a35e9352236
f00321f70ee905ee
42daf705151508fa
1a0730f92c20d01f
0ce1f433ebea05f0
021301f220d4f0f6
f212f137da1d5611
24aef3101915fc0e
3414e423ed2a3317
cce2f1f83a13fdf7
d6230b02f8e73201
fe0cb8fef0f0e6fe
3512e40cd70e0610
bee010c9f6d8f9ff
fa1eef33050c3300
dad6e2e80c1bd722
16d5f20927f11036
e219e7170bfaf301
db0fd913043b1c05
f9f92ef409f9dde1
12231027df30e9fb
16d6e6ff3503d1bd
f3fe331dc5513211
f103fd0e4e17fd17
1f20e30911f916ed
f6930bf315e20803
04e306210af10f01
1dee19cdf0f6d426
4f31fb1bea12031d
d3011ed043f60916
fa1eef33050c3300
dad6e2e80c1bd722
16d5f20927f11036
e219e7170bfaf301
15070754b8053eeb
dbd314043d02aef5
042c01f3fdf6fabf
04dc13f22d011fef
03412c22400801f3
f7fdedc92de908e5
2ff4e3e9f933140d
27e851d50e09f114
f2190824ef3709c7
d51e110508d2d0fb
1105140ce8f31a19
1bff1adf0e0614dc
3fd7e403faf4fe0f
fde1daef12d5bdd7
0b2a1133ee10150a
e8eaf004effcd0e6
15070754b8053eeb
dbd314043d02aef5
042c01f3fdf6fabf
04dc13f22d011fef
0f1afa200e0016fb
0109df0628ffd4e6
1f1403fefb143605
f20b0fdb37c803eb
16f148f8d91be5e1
02f1f7d0350fcbe5
223635f928fd0efd
0ffa22d607ec02d3
f52be627d7c919ef
c8fe162d2f0809fe
fb3ba31ce8f906f5
05e304e9fef3dadc
4d21110bf4282d05
2000dbe5fde0d10d
f2e1de51fc1531df
d6d61fe1fac01710
0f1afa200e0016fb
0109df0628ffd4e6
1f1403fefb143605
f20b0fdb37c803eb
101f401fe00701e4
ede01bd5fa00c6ed
006af216bb08e116
f631f1142e13d1df
0adede31ebfb03e4
e7e51bdb17ffd8fb
f127e92dd20f0fe8
ebe604d531aedff1
ef0803e2073a0e10
ebeaf8dee005fdfb
3fe0ec0dfcfb0b17
14d8fe4020e010f9
0118f113250612d5
d7fdf7e5f1d6bd13
2aeb1f1afa1023d4
02dcfcc51913ddbb
101f401fe00701e4
ede01bd5fa00c6ed
006af216bb08e116
f631f1142e13d1df
ca44ec26fe092bfd
fd14fece1bf30102
2120e30dda103618
d8cb380ef618d3f4
1eee041ae21f1d6a
f3e30ed026afc7f4
0f364e1aef072dea
24ec30cf2a0ff110
150feb17fee6fdf8
ecf3f6e028f0091a
1d44fbf3d20eff0a
fb2c27e4e4cde723
07fb0e0c00102204
d8f6f8ea14ff2f12
1e1718fa12250ee0
e72db9000504def3
ca44ec26fe092bfd
fd14fece1bf30102
2120e30dda103618
d8cb380ef618d3f4
1d06fa3500190806
ecec19a91c0515f3
eb25e0ededf32c0e
14ddf3072fbbde21
0316e2fd23434f26
f306e6f5f5d1e041
dc1efefeba0f0c1d
b3031218ec08eace
112af614fbf40608
f5fdce0811ecdd03
e806fe3cf5292c11
ffcd20dd2310de33
610ef409fe00dce9
f5ffd5d611e0fa1c
2ae5ea27c6ff0f1d
f8f2cfd6011eebf4
1d06fa3500190806
ecec19a91c0515f3
eb25e0ededf32c0e
14ddf3072fbbde21
12f4fc0cebe1eee1
fc02fbb50ad90e05
e1042c141911ede4
eae345c723d81315
c6222702e6372216
fedf18d311e1d6fd
3a1c1a0b0de112f2
fbffe3edf3e7cd02
2609ee29cc2a2b0f
e2d5121221e3f0f9
d6032d1217070fee
e20a2036fa02d6fe
33f2d343020650f7
f6cf12e45e1fd501
200e18f5ef020739
bce5efe90fdaf2e7
12f4fc0cebe1eee1
fc02fbb50ad90e05
e1042c141911ede4
eae345c723d81315
f8f1daebd405f1e3
15ec26e803d2db01
3cc90438f437f2fa
d904d3fce5e5f313
29300040dff5f825
d80b06f422fb12e7
3136032ae7110cf6
1d1406e4f511c1f7
fef9f41029370df3
e3e003ed260af808
0339d225d71d65d9
f3dae1d707f0d6e2
002fe828090a2843
e525d81a3e0fe9f7
e6260804f00f2cc0
e3d3ce0503ee08fe
f8f1daebd405f1e3
15ec26e803d2db01
3cc90438f437f2fa
d904d3fce5e5f313
0a040ff3c0f2f917
deea24dee71ce423
f606d2371f1e04ee
f0c5e9ebff1ad8f6
2417d219ee09bdee
05c0e7dd2cf1edfc
26ee0ae0cd582d0a
1adf05f105cdf4df
091fdd1df7092821
c5ce01d82509e70d
d2ee3517f31744fd
f713efd809fdb629
29eb010d0be22730
020afdf823b418f1
21fa0204fb12fee3
cae9d8dcffddd727
0a040ff3c0f2f917
deea24dee71ce423
f606d2371f1e04ee
f0c5e9ebff1ad8f6
1b1defebf70321e5
fff7fce62ed1e6df
1af84615f10d332a
e10309e7eff9fd3a
f01b3027e7560e1b
ffe9150329d81a09
2436172eeb252d1d
f9cdfdeb1ddcc917
0214f4311bec2fe6
e8e7ce14e6ec0ed8
22e9e628ea1025f9
083128d70609dcfb
00f2c4f9ecfd27d0
c70af2eb34290bfe
1b1cf770f2030beb
f8cbf637f1ea0cf4
1b1defebf70321e5
fff7fce62ed1e6df
1af84615f10d332a
e10309e7eff9fd3a
11202824dbfd250a
fdeae7fd061ee7f6
2e21d62d1efa170f
f409e0d827c50509
1d15fb3617121f04
0002ee0705f1fb33
ea15f4f6afeef1bf
cee7d20127d1b90e
16ffce12eb2a08fd
2af724d900e4e026
f908f400da343713
c60207d01dd5caf5
452804102dd7da46
d9290dcaeadffa0e
e9102d06d9241b2e
f5def908fa0cf21e
11202824dbfd250a
fdeae7fd061ee7f6
2e21d62d1efa170f
f409e0d827c50509
c820153b16dd11e5
eaebf4cefae6fe20
281de7222007f5fb
efb7f9ff09e5e01c
04072d09fc1e18df
dc15f8eb2aeddffa
fd1906d21313280a
00f2ccb413bbeb06
182306fed63aec0b
a8efd4fd0407d6e7
1604d769d4e31801
06dd09fefbecfa11
1107d30ad7002426
c120f0fe0dbbd7d2
15ea05fcf9e003ed
141835f73ae3d715
c820153b16dd11e5
eaebf4cefae6fe20
281de7222007f5fb
efb7f9ff09e5e01c
092617351e330706
12e7ffe0232be80a
321ee914d2e728fd
f80500f5e308d729
4de8fd09e54a1de4
da06cbf0f4c5f7f3
f90afaf9bc1e29fe
dcfc1fefded81401
f02e1306ee34e3f0
0dfe2ae315ffb6d2
080c1526e039da23
da0ab4da170d0318
f7f43cedeaef02eb
e4ef27e2feede9f2
2a2df83ef4f22f12
feee2708faf5af2e
092617351e330706
12e7ffe0232be80a
321ee914d2e728fd
f80500f5e308d729
41f9f812fe010f23
d5df2bce02f9eb05
0f1426e1f95b20db
e709fa0419ed251d
02e2fc12ed10f312
13e804f52cdff91e
05190b2a01f024e2
f4e9c00b24de15da
1a22270804001605
e92d0cd51217ede1
fc08b4121a0b3a23
dd15eff9290feb1b
033af73f03f503c5
fc11dc261500bef9
1f23fc2f164d4cf9
f3cdeba816c7ea0c
41f9f812fe010f23
d5df2bce02f9eb05
0f1426e1f95b20db
e709fa0419ed251d
172d1efcf6083a12
0b06f8e01f080309
3e1cedec14080dfc
c9e5fccff7e50518
030c0411dff83602
f2a4da144106f607
0533bd360233360b
13f9fa0319bf09f9
ee0ddb07fa271746
f12a00c40115e847
2cff223a03143ec5
0910f2ebf020e206
36f12120dd35ea07
f1eaf1bc2ec0e1f8
21f701ec230affdb
ed23ef0806f1fdf2
172d1efcf6083a12
0b06f8e01f080309
3e1cedec14080dfc
c9e5fccff7e50518
1d24d52e0323f1fe
01f9ef08fed812e6
18e7f020f21900f8
e7cbd4a9efddec1a
151f0606061ff3ce
e0f9fbf2f01fd4e6
ca01f635f2362201
08cbe5f4e90dde14
25c9f922f3360107
bafa2a1707dedc08
1e0f2836c7e61bc5
030ce3c518e8aedf
f81511f6fbee28ef
f9def8313419bef7
2afc0adf122a09f5
d104fbd040e218f7
1d24d52e0323f1fe
01f9ef08fed812e6
18e7f020f21900f8
e7cbd4a9efddec1a
2b0d19fffcef14f2
b8e7fc12d8ccec11
1aec091ddd450bf6
14f2040201c40bd6
1d17ed3318ec00fe
f22dc536fcf32006
1d0d242afefa20da
f899eeec2705f218
2ed7e214c2fa3b13
ecf6ecc5fb14cff3
b009f235da120204
dfdee7d019c4e31e
1fffea25e91d04e0
ef08ffe60cdaebe6
0223e60b282214d6
e507ee021c02adf4
2b0d19fffcef14f2
b8e7fc12d8ccec11
1aec091ddd450bf6
14f2040201c40bd6
0c2ef60804fff003
d11118f82a13e013
13380a2fdfebed1d
fbfafdf9e7cef913
3322fefc06fb34ec
ca15dfc00de60227
11fd0d0dd92235fd
0ae413fbfbd02f10
fbd43506f41b72ba
2318f8d30eeaeb06
4203d807d71a0f40
a615fde808b6e201
180afb122919081c
17eefff20be1d71a
fb205028f70e2402
08d2fcf0051f0910
0c2ef60804fff003
d11118f82a13e013
13380a2fdfebed1d
fbfafdf9e7cef913
0af003be16083225
1be90fdb1419c81f
05111afeef392b1f
d4df21c71ef70cde
201805fcfa0431f8
ee1c15c4041fe4fd
27f2f007022c1cd5
e9e7dff6cdce0e13
1a0b13f9e6ec0ce6
f003d4f51da1da11
1b051e26c5580bfe
d1f81cde050de137
1d3e2df72001dde6
c5e6e4e517e1f20a
f4e30c39f5d9fbf5
1f050dc010d3ece6
0af003be16083225
1be90fdb1419c81f
05111afeef392b1f
d4df21c71ef70cde
3a4021380b1afa08
06eaee0a10d7aaef
15eadc01c02916e3
09030adcfe1b04f4
30e71a2ad4f521cb
010feae30b01ef0f
ed00172a10143612
e3fbdf03d2110a0b
040bf1f90dea05f6
d61af9e339dde42c
46ec0906c3f30dfd
ffaac1f1fdd2c9ed
0412ce14d607e3f2
c40d12f5e9c3f12e
12191507041d0e20
0be901dfd0a2ee08
3a4021380b1afa08
06eaee0a10d7aaef
15eadc01c02916e3
09030adcfe1b04f4
770b470d270bfc1a
e622ecf3240be3fd
0107f6f2fe420712
ccee18ec2af9ed2a
1b1334f2141315d6
f8f5fdbc09d8f003
e720be20e7062502
d91125dbefc7d22e
f6f60b141b1a2bf7
d502edf03213d913
192d3335f6e720ff
f5f907e92c06c8c4
fe0d090e190dd3f5
19d9f0f530e1cb0e
22fa0f1ef42b11e8
0b0cf20fe3c83d23
770b470d270bfc1a
e622ecf3240be3fd
0107f6f2fe420712
ccee18ec2af9ed2a
0918fe0e01d90fff
c2ddd9e40af7e4ed
120d08fb12f5463c
f109fdfa32ff0418
0ffe1043f90d17e2
18090ae709bfeeca
f6222a160c220811
1818fce8f000f011
1d0e0a21ec282f02
b5f63de322f7ed17
1d183be3db321fd3
05d7090f3de63811
f0ffdb3d30031ac2
d905b1fa0ee3e43a
29ebf926f92f35f0
c10ef302d4d71505
0918fe0e01d90fff
c2ddd9e40af7e4ed
120d08fb12f5463c
f109fdfa32ff0418
32160ef213311f0b
d3d909ed10f10d21
123dd72abdfcfb40
b52306c5f8d4d715
150611f31a1b11ef
07faeef50bd7f639
14da2656272afff8
1ad9e5d011fee01a
020a18fa230758db
f334f4ee04b9081b
2800ed14e4fc26e3
f0f809252b13010d
3a3601feedfd24f8
310301d61ee0cbe8
2f0a19f2f30fed04
041ac0dbecfc02ec
32160ef213311f0b
d3d909ed10f10d21
123dd72abdfcfb40
b52306c5f8d4d715
0c18f90d0d1d1408
000113001908e213
3b47151efffb0508
16fbe9caf2a4e80b
231002f820d821d4
fce602f5eee81f0e
13eb3723e91250fa
fb2ee9f134f8d148
fc111ff4f2ff24ec
0c1201e02018eae3
fc0e44062e14d8fd
c9e3f9ee2cd7ebf1
f82ad22ed94a22f8
e0301acc12da0ae4
3c040711fa1b1cdd
a717e411d7e20611
0c18f90d0d1d1408
000113001908e213
3b47151efffb0508
16fbe9caf2a4e80b
43e62cfdd6f15907
dd02fe1d0ee70116
1a14242c0c40eeed
f7bbe8dbf5f2ec0b
0dfde1051eeff02c
f3f1e2e109b4db03
170e1904010806ee
d92b30c817d80f34
1ae1eee1f81f0b11
00d72c2223e4c322
0afa0eef35161012
f630f7f907e6ca04
01131925ece809e7
e7e8f2c50006053c
2d222c40ed493a0c
10fcd3c80c141315
43e62cfdd6f15907
dd02fe1d0ee70116
1a14242c0c40eeed
f7bbe8dbf5f2ec0b
1eebf910d519e6e5
bcfde607e4fcf025
001902010c093308
e4c4e202fdbbe82e
20fb00f2e023fb13
110ec82808ccf520
08dde80d20092dda
fde1efcd0f0c0813
ea21f51515cb1ed1
c903ef0205cef7e2
dde3d74ddf061111
e61fe69608e3e5e9
310911dbf73c4906
f5e4c0f80ae7080a
43141844ef20f70d
e7fe12e9f30edc27
1eebf910d519e6e5
bcfde607e4fcf025
001902010c093308
e4c4e202fdbbe82e
e7eb0108e31b0d09
e2cbe5f400ceec05
4d2b0e291214ff1f
1f100c020cc907ef
0e0617f8fafd1bca
eedae4e3f206fc39
21fd176804f315fd
d31eebf7e6e6ab0f
3fc9eafef43216dd
f7f91b140edb920d
e70b291d2f070300
bb03fafcf1d0d9f9
0317f726d4e6efc2
e30fe6f4f7fb19d8
17250a00b210f6f9
020ed9ea01da072b
e7eb0108e31b0d09
e2cbe5f400ceec05
4d2b0e291214ff1f
1f100c020cc907ef
f9e1f63ce0300b11
e6fdebdae69afefc
08ee2a0713001315
f40ff3ef08dc020d
0e11e010110226e2
d4d60df8f5e110ec
020dfb12dcf000e6
04160bdafe1adbe8
e43619f12727e2c3
e2fefad7d5cfdc4f
39f736f5c10efa04
b502f22a0a08e407
343e1b1eccfb2b18
ea2ff9fa1bc0f029
ee08f31c17f632cf
d205b7e104f3d506
f9e1f63ce0300b11
e6fdebdae69afefc
08ee2a0713001315
f40ff3ef08dc020d
2910262c3df1ffd9
c9030715f1e407de
2fe91333da240e28
cfd5f1f4f9fa140b
f6f82206d4262013
1b24f41ceff9de2c
2213fa0de019dcd8
d1ffd9f5ebf1e74f
2f0a0ff9af081cea
1ef02a03080ab917
110b1b301b27121b
05ddd8b430b6e33f
fff413f3043c2c20
caeeeafcfcf7f708
25eef91b2315e9f6
181b0fd3ed0ad112
2910262c3df1ffd9
c9030715f1e407de
2fe91333da240e28
cfd5f1f4f9fa140b
25e4261e010803d7
09f81700f8fa1c0f
de1e0b3aeefc10d7
fbfef8f0fed219ef
3afd0b270d3840de
ee2de0f518d6dc16
cdf42e1919140103
300e01e4f6f0e50b
45fafce9064aea01
b801cedff3010f00
313a221af7371c07
f30425081feafc18
191c1d120d1f41f3
ea12c1ff23eabceb
34f2e90df9da1c9b
c8cb1808fc16f7d9
25e4261e010803d7
09f81700f8fa1c0f
de1e0b3aeefc10d7
fbfef8f0fed219ef
0f0816eee9532be7
0bf50de6f501fb1c
e5fc012dff1eedfc
1200fbd809e5082e
3dfae52ae3151abb
f4f7befdfdfbf244
0a2c1c183f0b0bf3
eeee0220e0f5d4ee
2c241b16f30115f8
d6f5fcb81ebacdf3
1de613e3dc0e28e0
e43cf7eb0f15f3e1
19371f34f813fc21
db26e8eefec6ee26
013d08ff26ea0712
bb60ee2107e30b02
0f0816eee9532be7
0bf50de6f501fb1c
e5fc012dff1eedfc
1200fbd809e5082e
d6e626fef340fff6
b1ed03fc11030be8
1c0d09070c2014ff
0503c905ffd6df1f
06f427fefd0c15cf
dfdd1b2411b606fe
2dd202cf232b26e2
0626e925112dd9ec
28201b54e63cff0e
f82a26bbf5f0fdd3
21133b0b1112eaf0
090be2eafe08ec2c
3903171201072ccf
ed0206d437f4e033
010d004533091ad1
d0c604d0fbfdf506
d6e626fef340fff6
b1ed03fc11030be8
1c0d09070c2014ff
0503c905ffd6df1f
2903f1f1edf41401
200df6c4eb16a115
fde4042ceff50ff2
ae0de6e2fbb410f9
0304e216d5f2130a
edf6f1c6b4e4f15e
12ed0dfa0801fb0a
0dffece11ce0fd0e
0d1229070d4f304a
fe1ddc00ede002dd
08fe2b060d3d0dc7
ae10ff0807e8c22f
18031c04df22f4d8
cfd5fdf21d13ec29
f61517e6021c0bee
cdeeefedf0ee2f1a
2903f1f1edf41401
200df6c4eb16a115
fde4042ceff50ff2
ae0de6e2fbb410f9
22dc26111b08120b
c3cc05fa13f8edff
2cf3f41efb1a24c2
e7eef5f5f0ef410e
04011109071e1317
f5eaafeef3f9f304
3c201ee1174922f1
fff3f4e41ef4d6f1
fa0ff425e1351f00
daeaf500dddefdfd
001807251c110a0b
bc36e7c3ffc31403
1cf00d18feb830b5
2910f91adee3f951
0cf41df8e1224cee
073d0bef37002722
22dc26111b08120b
c3cc05fa13f8edff
2cf3f41efb1a24c2
e7eef5f5f0ef410e
0c0e193c09782cf0
0000f025130ddc3f
1429cb280b36e7fc
ce04dddf18ec17d0
242833e30d2037e6
e301f614f6e0dde0
04fd1a200e2811dc
d9fd18ecfddefff5
05f6f9ee002305f2
fd12e6cef817db4b
250f03df0ed3f7eb
d0eaeb240e01fe25
d910342c1df1fafc
f44af5c727e10f30
0dd41b19060e2006
be0ee3de04eeda03
0c0e193c09782cf0
0000f025130ddc3f
1429cb280b36e7fc
ce04dddf18ec17d0
323af81b1ffff7c9
eff7f0fd0df4d80a
01d71416552601e8
df1cddef08dce22e
242937f4e73f0fe5
e33addc419c0ef06
3c0305eaf2e70b2f
eaf7dec421e50e07
dec20d0dead018e3
e1dbe4f3ffe0f117
2b0832000028d508
d6fed408fbf3e332
051804d2e3f403f1
00ff2eeacfbdd4e0
fcd4fa2b361621e4
fdf214e71cfbed19
323af81b1ffff7c9
eff7f0fd0df4d80a
01d71416552601e8
df1cddef08dce22e
2429f72fd223380a
ea1d13dff5f50308
1b27192cf71411ce
edfec011febd04c8
ed071b17f5f0eeff
f0f4d6db0d051a34
22ef01f2e80c12d3
b615e711f9f7d411
19e41fe502ea1a03
0cf5ade4f3ddf53d
0ce508f0ed3ff7de
162720d0deb7d8f0
1cf91512392c0cee
ba1be5c7e2fbff2a
fd11e3face022828
e7e6021dca00fb3d
2429f72fd223380a
ea1d13dff5f50308
1b27192cf71411ce
edfec011febd04c8
64fa1903ce0217c9
defeeacfe1dadb13
270a32eb2d3615e8
b9d0c39d05f7ed00
28ccff0d140808ec
1a100ff2f0d40224
00f7f6e7f2231fe3
0fd3c710eed412e3
0bfcfdece0050201
15ecfb0ee0fee152
3df80822fbf7defd
0c3aede31dfce8e0
29e61b23180ffff5
1adbf91f020609fa
ec0e012ceb170ee3
cb2df1f9ecbfc71a
64fa1903ce0217c9
defeeacfe1dadb13
270a32eb2d3615e8
b9d0c39d05f7ed00
071833de051f27e0
cc10ecd8cd05dcf5
35031d0ef7195ef5
fee6d2f5e5db1ee4
eeffd00b180e0bf0
c02bda15f7f91dfa
f9de090c18091213
be061bf62703f82c
3b17ec0aeef426cb
f607d8e705c71821
17df0d3a25531bc3
f014e126f1fb243f
24271303b81cec33
2503e5fe03edf416
f5fc28470d200bf4
f006faf102feda29
071833de051f27e0
cc10ecd8cd05dcf5
35031d0ef7195ef5
fee6d2f5e5db1ee4
ff0c0ac1f9fd1b0a
f200d6e805f6a85c
c40806f8e22a04db
de0cea0df8e130ed
0f0822fdfa051a36
fa16e4c6e1d80b1b
3613032c102e1be9
fcbdfded09d5e40e
03f7383f161c001a
cc2cf61c4512e93c
2adbf12004111af3
da040fe9f1d9d60f
47ff1b200422f007
020a0903d0092e3b
2be811f220051cf6
f014c3e9f3ef112e
ff0c0ac1f9fd1b0a
f200d6e805f6a85c
c40806f8e22a04db
de0cea0df8e130ed
1afb63e70d0b3a13
0220d1eaf0edf42c
09f324dfcbed2107
03d3e4f308cc1018
01e60a1c22292eea
d024fbf400dcec11
22cbf73ef61aeffe
d210320511eb154c
4142fcf1f5fe00e1
f227c7f2d2db20af
00ffff0df33618ed
ea04dcebd2cafc1b
2623211127fc01e2
10d6f7faf701fc11
34f3fff7001541ce
071c0bcc0d150521
1afb63e70d0b3a13
0220d1eaf0edf42c
09f324dfcbed2107
03d3e4f308cc1018
f7092aeee61b0fc8
e11204ee03f90514
25ee0e24e837cfd8
f7eb031bfed7cde8
40e1280cdc2e05ed
feebf4b013d1dedc
11eff21435e335f4
daefd2f8041009e9
2b15fdfd0c2024e3
ebfce2ee22cdff0b
20c1faedb2270ed5
0c05b108c50eeb3c
10170be056f5f7e3
fb1deff9ed19fa11
f4e30d43182d1dda
d8f9f1fac8e41aff
f7092aeee61b0fc8
e11204ee03f90514
25ee0e24e837cfd8
f7eb031bfed7cde8
141a0e1459e332d1
e9f5cbf5dc013929
1ed6f3ec156d28f2
bb19d6000bf6d6ee
09fd0c08d02af2db
ff171ad31df4e704
02ee3a19ca11f6f9
f7e60317130ada22
0d002ebc1c271efb
091607be25f00106
120413190d2502a3
d7d9ec03fafdfd2b
4cde0a1e301f0e09
f3f81deae7f30904
11d422121a0cfc05
0d00bdfcfcedf9f8
141a0e1459e332d1
e9f5cbf5dc013929
1ed6f3ec156d28f2
bb19d6000bf6d6ee
2e0349fb0a33fd27
2f41f5dbe396f40b
32fb1508fa00e5c3
d5ef14e1f9e51c0b
1efe6d10d71c0fff
0ae6eb19171af535
fae8302807180e01
01f2fcf9e7cdf108
21f11442060dfae6
e8ebd9e2c8ccf7fa
e8f9230711fe12c5
ed181a12eaf5dbf6
3c04ecdc10001001
cc0be6f421fdd11b
34e9de1716e52cca
030f092a06fc1930
2e0349fb0a33fd27
2f41f5dbe396f40b
32fb1508fa00e5c3
d5ef14e1f9e51c0b
01f9bef215f111f9
92dff3f9c7bdf715
12ddf7e4fc3318fc
210802e516ed0530
38ef0806d6ffdbf8
e6f9e4d3e4fc032c
38e82aecdc23f006
0901b9080aefe412
edce0efd380f04b0
1412ffedfef1e00e
e7ff39e81f1c2923
c906e70ceebc2a11
fc271e3c19f3310e
fcf2ded2f00de82e
30e02b04eef30dd9
cd0af1de05d0ff0d
01f9bef215f111f9
92dff3f9c7bdf715
12ddf7e4fc3318fc
210802e516ed0530
49051f06e9f521c5
e9fcd6e9efc32939
2de1d9360ff00723
f2f7cce6d4fa1c27
0e0b291cdd000ae3
fc01ebff1bf6e629
11c119f1010e21e8
33f006bf341908f6
1eea31f6284a300e
f11cebffd3a504f3
13ed1305e7f82f15
02fe100cd00f2019
1e17fdd34902f6cd
ca19eafee1e2f525
070b1a21f52002e7
f012eb1e0fbfdc0e
49051f06e9f521c5
e9fcd6e9efc32939
2de1d9360ff00723
f2f7cce6d4fa1c27
efacdb151b140cfc
ead6bfd5fbfe071d
021309d1f1e50aeb
092accf1f8da0700
e1fe29e0f101e0eb
cf07fe08cbdf0162
401a031dfc1e27ed
19ddf3d2f8bbe81c
22c9f7f9e91427d9
0e0fe40104e5d42a
2b1816eb2ef931fd
dcf2f6f6dffe180c
2a0212400f1610f0
ed02d013eb00f5da
54e60908f918c1db
fa40daeb0ec9f4ed
efacdb151b140cfc
ead6bfd5fbfe071d
021309d1f1e50aeb
092accf1f8da0700
f1e606c6000af8c0
c8ebe9b70006b447
ffe117f317220af2
0413f703fedace07
1bea1efb15df12e3
e8ecc0c9ec1a0d07
07e21bf00635fcbf
fa35f7cecf14f912
27f311ccce0e19ed
0dfefbdd14e8deff
00e8de2aef20f121
18e5e709c0df2d2a
35003102282dcef7
cb1bed1511f319d8
380a1d2117291d00
dae9f00202d0e72c
f1e606c6000af8c0
c8ebe9b70006b447
ffe117f317220af2
0413f703fedace07
2e091811febe3d04
f51801ddd6baea28
1307e40616154cd3
02e8de01f7cf0aff
4bde1605fdfbfbf8
1c0dbf012211232f
23e4ecaa2b2827d4
030500fbfad5151b
26f22b14e3440ae6
e324f5ed1befee10
15da2d291407f203
0711a000afeef6e5
23f407f1e512d3e9
0410f1e7f6ee1f15
011114293e0efafa
e1e60e0713fbde32
2e091811febe3d04
f51801ddd6baea28
1307e40616154cd3
02e8de01f7cf0aff
1ae5020be02fda17
0e10c01211fa140c
f4cb1d06144c0fe1
d929fbfde3defa1f
11080be30421e6d3
d81005ecf7e8cbc5
13f13bf42cca460a
c3e5e9fbf7cee00d
1514f117fc3802f2
ea04c117fc261b17
291b1b24c2ec0bbf
d80d05fbb8e41622
d3e2011e28242be9
fb26d8dedfee1f1e
0f18dd1c060921cc
ef0fc518f90b0829
1ae5020be02fda17
0e10c01211fa140c
f4cb1d06144c0fe1
d929fbfde3defa1f
0be13df1050d0dc7
a81ce60c07cddb0f
f60b142e13291deb
cb4de4df1ce319e1
17e71befe606f6e2
f9d70205e9eee6e9
1ad7f31cdc20d6c5
b5f4ccf7f9f1de01
1c113cddde2b0eca
19200202c905e4f6
0dfc450502080be7
070f0422d5d3002e
ed09ea1134fc15e8
f4d90fc4d0e0e5f2
18d8092138f2e0f0
0b07e01c08153036
0be13df1050d0dc7
a81ce60c07cddb0f
f60b142e13291deb
cb4de4df1ce319e1
17142ced41ebe712
f11bf3021ad60b1d
58ed34010e26d5d5
24eeef0bded9f3ff
f2e303191e0403f3
dd13c9e3f3ee0810
f2ee1f14082107eb
da15def3020fc2d0
f2e11b12d70a1de4
01fa0ef339e2eb02
0c18fbf71d10feac
191bf0feff372e22
30e614f83d4808e7
d7192ccbfaacd51f
05ec43e5210716e3
b0f2f619f612fe26
17142ced41ebe712
f11bf3021ad60b1d
58ed34010e26d5d5
24eeef0bded9f3ff
01f51507ed27e0ec
f10fccf9f706c306
24d219141ee425f7
19fec713f5d7e215
f8ed144117ef0fe4
ee21dcd208e1e91c
2329ea12082f110d
eef8c5eb08101d44
21ee0ecc0b2fe4cd
df052615da00ff68
12090a11ef200230
e138f1e21ad0da07
08d7eec42ef50703
040f05e9c6f53339
06fd07f3022200f7
c2f2a11ae3e71bef
01f51507ed27e0ec
f10fccf9f706c306
24d219141ee425f7
19fec713f5d7e215
2ae6faf013ed4edf
dbee18f5c5000d10
1af22712f2e8e9db
dde5eb0fd1de20f8
05dc1402ed01130c
e8f9f908fb19ce20
060b21dd1523f6bc
fdeec8fe1ac00d0b
4fb31cf41d0f18c9
c2fcf91b02080d23
eedd403f09411717
1a20edf811e4c7f3
f5dc143e5134eee6
082fe2ffede82ae3
20080a04e812fcda
0ff0f905f9f61e40
2ae6faf013ed4edf
dbee18f5c5000d10
1af22712f2e8e9db
dde5eb0fd1de20f8
38d8f8f4f633e6f4
1c0acfff10cb033a
30e001f4efe732ff
e0dffaf7c3f3f308
0ef326ef21e927f6
f708df0afaf5f5ce
46c9f139060beed2
ed25e510ded1f4f7
101342ec341e03eb
18e7eacde702e24a
dbf90a1d021a02dc
d419cdddf0f4f528
e5e8f7f9f719acac
0ae61406e21c1efe
3bcc21f5eb24071f
e603d11bf3e4e321
38d8f8f4f633e6f4
1c0acfff10cb033a
30e001f4efe732ff
e0dffaf7c3f3f308
03dcf2e1f61921df
02e116e8fdddd840
37ff0cf90d231be6
e03ac90bbbd3f5e6
05f6240f2d10c3c1
f339d3160d2f192b
11f5fbf8022c1ee2
fff8b5f4df17d736
dadf3be7272617c3
d807f4e50cebf0f0
06191bede6d82507
f618c6e3f1d41628
3702d1f5211adb0c
02ecf1e1f6dc19fb
15cd00ee04e9e323
d30be3d0f8e51914
03dcf2e1f61921df
02e116e8fdddd840
37ff0cf90d231be6
e03ac90bbbd3f5e6
f8f82408002af2db
de1de8f6ff16ea08
ef0426dd19fe19fc
ea21e31e19f7df1a
33ea0e12e503e7bd
c6f7dec00dc8d22e
cef237d6de0321ec
f0d7ffeedb17162f
37ed61f669f1f015
eafceaf7edcc081f
11abf011151a04f8
e631f416e2c1f4f6
fefe180d2000e3d8
c110033503e4f7f6
e6e8e428fd12e0e8
08e905eccbf00e11
f8f82408002af2db
de1de8f6ff16ea08
ef0426dd19fe19fc
ea21e31e19f7df1a
f7f516e5e930ffe5
100806fd1030ea02
efdf0fd2ff1a09bb
04e9edffe0a90def
1ae04014df27e4d6
f41ffb15e3f4074b
2700f3e4f00bd50e
fd31db26fef6e10d
fe0330fe111b1e02
b0fff4170408ed18
450df52e1d2908e2
1921acc9a3e2ec0e
fcea1e1305161b11
fc0edc02e2053612
1dda0520140ffee6
c2fb0de7c13e012e
f7f516e5e930ffe5
100806fd1030ea02
efdf0fd2ff1a09bb
04e9edffe0a90def
2ae81613ff001f25
223eb7fb1a03060f
1bf424222d1309f4
f200faf9f2d2dc03
0ff9210cdcf5dcd3
0bedf7eaf7031f2c
272f3c2f171650e6
d2f71917fde8f707
04cd360a3e45e217
123c200de7d02318
16f3e40b1b10ebc2
0118ac0fe4d4fd2f
4a0800de03f409f3
2522ce12d5eff53a
0503fed4f4dedfef
cf21050fe301f717
2ae81613ff001f25
223eb7fb1a03060f
1bf424222d1309f4
f200faf9f2d2dc03
30f7f4ecf5111ff4
cee6e4e6fce2310e
fcc713e1090405ec
dc11f00b01ef1f34
15ecdbcd2d161fd4
101cdd22f8c7e71e
06e21cd22216fe00
fd3fd806f9da1610
07f4f3ec12f11e10
28c402e3e50e3220
2c1a432d34fbedec
bb37f50de8feb61e
0d0a370ee13ae2d7
1a1fb8cb01ff1527
21da06fb390412d8
0b05eac10006fcd9
30f7f4ecf5111ff4
cee6e4e6fce2310e
fcc713e1090405ec
dc11f00b01ef1f34
08d5ec0c36fecadd
fefe332405fc1614
072eecfe0411fccb
e1ed01e5e3e4fd06
1ee32eebdc2424e9
cc36ee0be618d10c
12fb160d2cfafbe1
ed0aea1de1c2e522
e2bc25001903adc3
ba10d9240bfc080a
19fa4c0c1916d80c
0619cd051100db39
f0ea1a1f0f11cdec
2902e4f3cbd5f7ec
3bd00bfeefe74fef
04f3ceefe5d2f2f3
08d5ec0c36fecadd
fefe332405fc1614
072eecfe0411fccb
e1ed01e5e3e4fd06
23d806180a2aec03
0819f61708fac0fb
ec140cd809faf420
f708f9fdf6ea264c
000617030427f0ec
d73ef716f3011d26
eff3dceaf620c4d5
dc08fff7c0f0ea42
1d0304c92e241601
1623fdddec0d0321
10d3111af4031101
13e9960ff4ca300c
4d3b2d110eef0edd
fb2de7f6f4e7d31c
f6f928f33ae5fcdb
bf4fc2dbf4faecf6
23d806180a2aec03
0819f61708fac0fb
ec140cd809faf420
f708f9fdf6ea264c
00e23a0f2af20e07
fd06fcf504f60002
0209fbf10df8bdbf
de38e5e5f8dbf622
f334f8321e2cf7f3
d6f41038140a00ff
f8ed32fbfcf0dcf8
d410f81cf7b9ff32
2bea2ba83233eabf
fb19d30fbd171626
0ad4121516f80dfd
b910f6e2e6eae932
f4eef20bf1e504f0
ec24d31dffc324e8
e5da11f3f3e44df6
0507ccd0d0d1f30b
00e23a0f2af20e07
fd06fcf504f60002
0209fbf10df8bdbf
de38e5e5f8dbf622
121929ccf51d0efa
1303c4dff30df91b
f9e012210c2b33f2
e1f7e20bf5f7150b
081818e52327c502
0c2110111b0d2100
faecff0b1ff61fee
ea13f61ac4001f2c
0cf748ce34ed08db
da23f73406dd1c3d
1cef16fef93c2ac9
f71500f4df383246
1dd3ec1720190219
18ea0ab2080ed61d
18bd36ef0c2ccdfc
cd2dd9ecded5e1f0
121929ccf51d0efa
1303c4dff30df91b
f9e012210c2b33f2
e1f7e20bf5f7150b
1de8181ffae60c0c
f52c0cf5d6fedd06
060c3110110ddedc
00d8ce0ee2f1c1ff
ebc0e8cc100d13ed
a851cdf6d3df06fc
2fd02903100af20d
e10004fec92ee74d
09fe0dc4dfebe8f6
f3f0fe01fbde2f36
15daf60a0f1c0bec
e4fdc0f7fbd2e642
ed091dbe3633d6db
1108e5e916e0ff17
08e1261729ebc7ff
290d090106e2190f
1de8181ffae60c0c
f52c0cf5d6fedd06
060c3110110ddedc
00d8ce0ee2f1c1ff
ffee2a06161be4e3
dd07f6f4fcfbec04
3fea4320f532da0c
d71ef3c9ec16fd0e
efe70ae626f1cc04
05ebf01ee3e3fc3e
e8e628e2e2d7f9e4
f529e5eaffe61bec
dce93cbc0efcf3ed
e62c045406c71c12
31e2f2174223dfcb
0cf3dfdaccfbe51c
fdf1ffe82e0d44c1
9f2fd8f6fd05ec09
cf2201f80113fae7
f5150bfae1fae80d
ffee2a06161be4e3
dd07f6f4fcfbec04
3fea4320f532da0c
d71ef3c9ec16fd0e
08cf0cedfbfad6d4
0729fa0df828f407
23f52ef6fe02e9fb
10150e0fb2ce1404
2dee13fc100bdbcd
fd3222e9ecc52328
daf21a08ebf60bcd
fa08cbf00119f916
0cec270502f0f8dd
dbfc0a23e41eee18
edda32241b1713bb
04d8eef00ea1f001
12d422ea203ae325
c419b236deebba38
dc0c00071ef4f805
ba02fe0fcd031bd6
08cf0cedfbfad6d4
0729fa0df828f407
23f52ef6fe02e9fb
10150e0fb2ce1404
17ef1e0b0d190df6
0449e2f1f8ffdc06
fde949041019e2fb
fce7eecbd10faa2e
e20718e12f3df9ec
db00ff2bb80a341c
13ea23e3d5fe0317
d826150005d411fb
22cdf4e0310307ad
cbf5fe03de0a0cf9
f9faf21bfa1fbfc6
1205eb11deeaf21a
11f0fcb9dfe406db
2e06eeffeb08e801
23e7440ff8f7d2f9
f231caf1d5d82d22
17ef1e0b0d190df6
0449e2f1f8ffdc06
fde949041019e2fb
fce7eecbd10faa2e
07fef2daea180bb7
efdd191bda32ef39
f90433362fc2d616
c51cc101cefa0237
d1f00af6f908d713
0d360423d3e00d16
19e12efc3228ec0d
d3f3f00d13fd08f0
33d4ec00042108e8
f7201b0310caf808
200326ea1301e5ff
1729cc0ee3f0ff43
25da4dfaf81600fa
1600d018031ad92a
22e1f91b0227e3e4
2c21efe9aceefd06
07fef2daea180bb7
efdd191bda32ef39
f90433362fc2d616
c51cc101cefa0237
25ea280e3b1f0a36
e634d4210014131f
230c38ff1bd0f703
1749fa0a23d93424
dfdf1e060b2ef7e5
f817e12004ede320
f01d11ffd5eb10f5
e2fd091506f41101
11c3200d6bfcf191
022401f5da06d41c
19090aee3d23e8fd
f70a1ae3c70d2000
f21d10e9fdf120da
fd38ecedd9b71f29
0b0a09cef717fddd
d819d50700011bee
25ea280e3b1f0a36
e634d4210014131f
230c38ff1bd0f703
1749fa0a23d93424
1dcdea05fefc08ef
ef1ffce9f8e5f415
39f206f3e00c07e0
cd39e2f3e40b1727
d4204ceb201c08f1
0023dffd1a3d093a
020be5244620db06
fef0cf04f2082620
12ee26da062ef7e7
e319bd0ff40c28f4
001aeeebffec1dd8
f2380243b5131207
e1b928172df70001
3a1de3f3d2be07ea
0901f1c901350909
d101e5fde5eb054f
1dcdea05fefc08ef
ef1ffce9f8e5f415
39f206f3e00c07e0
cd39e2f3e40b1727
e5b21b0634f1ea00
07e3e4fe0af30d3a
fcea14ef0b0509e1
ef0df0fa1cd90136
f5e111cf4516c1d9
02f5e403efd200f1
eac52df8271915ce
ca2600f5fe01d9d7
e9ec1f0efbd6f13f
ee2bf5da00ee3af6
332406f21d0ed5ed
1fe0eaecc4f9fc18
3ec148e019e60aed
fc1feb44edeaf61d
0f26fd0713fbf6cf
d9381c25f6f4f945
e5b21b0634f1ea00
07e3e4fe0af30d3a
fcea14ef0b0509e1
ef0df0fa1cd90136
f6c0da055ef31bcf
0f14d61af5dc0028
0cf0e4c91514ffdd
1931e3d1e4ddf703
15fbe7eb2bce19d8
eb0bf1f926da37f6
ebf73bfc180dfadc
1b20e71f02060006
e4e515d73e01dc19
fb00c80014ccf9c9
ff1610360612e8c2
de14f40fb3d8333d
15de1df4131cd3f5
dd1802020424141b
3ae632edf0f921ed
d3fbd315fb2efd09
f6c0da055ef31bcf
0f14d61af5dc0028
0cf0e4c91514ffdd
1931e3d1e4ddf703
