37f9120011201cf3
dbe60cfb2808f8fa
fe2bef40fdf23efb
f7f9cfe9f6c6f7db
05ef160af214f9fc
02faf3c31702fe07
ff1d3ed6d420ef0d
c901f51e0900f32a
1005f4e03431f7e5
e00b17e4fe10ef39
1d081e23e8162bff
02284206cf11cd33
fc1cf8d8c4352219
dcedc5affed3dd0c
262003560123f21b
dbe6f3f849d3dbf2
ee111902e51f1c0d
e5fcf3c60ee6f1f4
511bd6313621fde7
ec08dafbf3ff1726
f0e4302d0d33fbf7
fdf4dbf7fdc6cb2b
1020010d1ff726fb
e5121bf029c4e220
e508081af50610a3
fae9e1ee03caf7d6
1701e20ee7cb45ea
e512090af8e80bf6
3ef824ee28e5262f
d6b7e3e5140d1204
09d9ee24ce1e18ef
dbe6f3f849d3dbf2
ee111902e51f1c0d
e5fcf3c60ee6f1f4
511bd6313621fde7
f2e81d080beaecf2
3735f80dfadf29cc
e9eec8f102fce628
24df16f3091d05e4
c80ad8eb26f6ff3d
110c1430154a2af3
c80606022aeeefd0
ff060931d50b5201
04ecf5cbef05efdf
f9d1e822fc15efcb
e9ffcadefcddcaf0
0cd929180845bd11
00d4fff3fbfafb0d
1847f70df4f60d0f
e4ee070702ed97fe
f3e5ed0af82fd2d9
f2e81d080beaecf2
3735f80dfadf29cc
e9eec8f102fce628
24df16f3091d05e4
e3d905f0dce2e81b
12f1fc090432e600
eee700e31ea7ebfc
70f21c01e31d1cf0
fcf5e7b6d106fa05
f9fc33f6eb1c2cee
b4cb02d6f10ab005
141811fafc320dfd
ef1ef6ddf0dfc5ff
25f8ed0fe93d08fb
12df15c22f0ceb2e
1a21fd1ed5ff1be9
be22040fbc0be6ff
f40a151adef308e9
2523ce1837fe06ee
e011060ffdfeddfd
e3d905f0dce2e81b
12f1fc090432e600
eee700e31ea7ebfc
70f21c01e31d1cf0
cedb1efe2dd40216
1526f131f8cd01e2
d53cf51200dff80d
0ee9f22010282af2
db27f9eb0bf1fee8
430cf1190e0b23f9
f409e7fa04d4f105
20e42a0afe335b19
f4dbfbc3161a0419
0325230423293ec9
e3d2f7ef250cf0ff
fd3c19041537d4ff
322aebfc02e50d06
ed0fe74d280928f8
d0f5e0d20eede8f2
160a27d6aa1218e2
cedb1efe2dd40216
1526f131f8cd01e2
d53cf51200dff80d
0ee9f22010282af2
04f601e1250ed518
10f02146fd19f4ec
db4401b4cdd2c90c
0cf81616ef08eece
111f3b1a4bfbc4e9
2f0c06eae02af3e0
f0ddf0e513dfee0c
081ef14fe6f114ee
edba090e08e8eee6
231e38220f32ef09
10ee1202ee08e831
20041df110101004
020ad5e018f7f100
24015107170c51fa
c7fbf1041bd70e07
2a16d1042a2a160f
04f601e1250ed518
10f02146fd19f4ec
db4401b4cdd2c90c
0cf81616ef08eece
02dbefeb04b60f1a
0cf7eb2407182718
bb2dcb0ad8badb0b
13e70128eef6ffd6
f104ebf4e7e2e512
0d09f428f614fc16
17d0b1f4f8e903fa
20dce6fbe52318ef
ceb2f3d80efad327
0f3aed16f0ea3ad5
c9f6e9e40d152025
273818fe020f542a
efeefbcb10ece3f6
f4e3fe390822d521
f83007fe2f01e103
0bf202cfe51417cb
02dbefeb04b60f1a
0cf7eb2407182718
bb2dcb0ad8badb0b
13e70128eef6ffd6
e1f4ee0b2205382a
1ef9eb18f945f2f5
bdff33efe902cfdd
390ef5000214fff0
e2fde9fbe5e12337
1f181229e32b1de1
f5ebc6edfbf60b15
28c9f6ddf522383c
fdfefbd90ee7d327
ef041109db0002d2
efe71cda211ff007
e0f31a19160150f2
d016f9c10d0bd5ff
fa41f62420510310
fd09b6ea10edb50c
07242408ed21131d
e1f4ee0b2205382a
1ef9eb18f945f2f5
bdff33efe902cfdd
390ef5000214fff0
d6b0f0eb24e5e91d
0115f7eaf024d8ed
e003d91fee08cbd3
1316f22b2cfc35d6
e3fdf5f6e9e7f101
f6070e1bee3215e6
dc26cd0b55d3f3d4
20043326042e3e00
dcfaf1c502e5d825
ecefefedfc0e31f6
00f4f7c1f1d10408
e0351c11f71d1b00
e63809d8f910022a
1c27da2223fb02c7
c4fde5f1fae80beb
28deec0faaf1fd09
d6b0f0eb24e5e91d
0115f7eaf024d8ed
e003d91fee08cbd3
1316f22b2cfc35d6
eafef5dbdfd4f745
250501e0d219f718
f4fcda0bfecaf62c
fb080e0bee1404f7
c9e905fbc820c427
09dfebee0915f9af
e21af7ef13d9c126
3a041f4c0c17fcff
08be0be92fdc0de7
19fefe1ec222452f
cff5f3bbf0ddf0dd
dc1f07091a030e13
d6f616df0ddf0307
21f51deaf60dddfe
e50fe6c40b1bd411
e11b200ce0fe5304
eafef5dbdfd4f745
250501e0d219f718
f4fcda0bfecaf62c
fb080e0bee1404f7
c6dceb12e164dc04
18d80b0ee72a0ef9
fae6e9f412ebbde5
f7e9f0e5c00b3d0b
cc00f8dbefda12f5
2a39f70fe307f2fa
bad508f40cedb0ff
260f0021081cfae6
10e7c0eb0bcc0b3f
e802112fde2bfbe2
132eead61304ddef
000a200e31202cf5
f6d2f8c9fbd9f717
5af8e710f916f8d3
12fcf8f508eeec13
0fd4fc0f0e35fa0f
c6dceb12e164dc04
18d80b0ee72a0ef9
fae6e9f412ebbde5
f7e9f0e5c00b3d0b
d4ef06011adfeb09
e2f4ee06fbf920e7
fc0d09e626fcd82c
1e150236ebf10e1b
f0e1f8ede00212ff
03f41cf9c80e19ec
f708bdaf0bf9eff3
130aa70600051de0
c11b04e51e0a2212
f2100c2422174806
16d49fe2d9dbd50f
3b2e13de053c26f0
02e9f4c403c01a10
12fa2c0a032dfcea
d30621fb11dbfdc8
4eea16eef9192dd9
d4ef06011adfeb09
e2f4ee06fbf920e7
fc0d09e626fcd82c
1e150236ebf10e1b
f1ccfb0815f1da05
12fafdfbe01244f9
f3e627f1f7d90ee9
26f32c2900231ad1
abe1df1f1ff5b4ea
d7fae612f83d0f04
ca1118e2420bc9da
2efb0735f2fefc14
fdbff3d8f707091f
2421f7f5fb2bdbe9
f1d006d20bd3fb02
1ce72228090a27c3
121ee3e7eaefb90d
470e221b1c0c15db
1727c8e220e41d05
ece905f42705ebe4
f1ccfb0815f1da05
12fafdfbe01244f9
f3e627f1f7d90ee9
26f32c2900231ad1
f6e9bee314eaf616
233f1f20e1bd3004
1ed208fbfcf9e11d
301bf313e30d09de
d6f91cbeedcacaf2
2eec0529041af704
12fcfbd7ffecd1ef
2bfd0322ce0df2f8
ed23d55dcbe0ef4b
1e07fee6fe1d12d1
0618f8ca26c4e4e4
2fe73dd0e72317ea
e6faf4cffee7fefd
0c0ef21f09021702
06e305d2240416db
14f1f311233423e7
f6e9bee314eaf616
233f1f20e1bd3004
1ed208fbfcf9e11d
301bf313e30d09de
0d30d3feee0fdfe9
15e8f9d00f223109
f509f8c81dec35fd
30c0ed141d123204
d2f8ea1915e51912
e42f29eae3ee0c07
d1f50aced6a7db15
ec00fb39f43afdc9
dd09e7c422e0f53e
f3080afef7f239e8
fcdfdaecdee1ff0a
290de90bfaed1ae6
e9dc36e405f505eb
21191e2bea212d14
eab1d9f228f3e308
3dfd0b22dc1224f0
0d30d3feee0fdfe9
15e8f9d00f223109
f509f8c81dec35fd
30c0ed141d123204
fed7d418e3fff207
483c26250c172ccc
e04419d3e8c7f008
41e1183df03b21f4
f8cad2d9fcfec120
0f41d10ef7e7f614
06281ccafee0051a
4afb06eb1310ea1b
d0100ed42ed0eaee
2e19141e19131aef
fc19eaf913eb1925
30050ff807fc3cf1
20f4dde138e7f605
eff2f6d8f318130c
faedf3fd21fbef22
d1170c1bdf0f2211
fed7d418e3fff207
483c26250c172ccc
e04419d3e8c7f008
41e1183df03b21f4
010ccb02dee6d021
1ffc050ce00e26e9
19e5f8e728def223
ff023035fa0013e1
080209e3fde2bbe0
09c2cf05e406e2f6
ddf5c7d8ee00e70c
0af0ffeb03282706
f2ebdad219ecdd1a
fc0bfd5bda2aeff7
fbb4fff1f3cd2ecd
391d0314012912eb
bc2fd3f80826dbe5
662ad6eb0c1f3ed1
e4f7fb10eff4101e
fe14f90fe708030a
010ccb02dee6d021
1ffc050ce00e26e9
19e5f8e728def223
ff023035fa0013e1
e10fdcfb0feaf330
1e2ad20dcc19430a
dbe6e6d4fcf0eded
451a2e000beef0f6
23e321e4071dd133
3d1753edf91318f5
03e31bd408e602fb
0fe3f92af3240429
2bed1e1225d2f12d
0ac8fa4fe41508c7
c7f208de0de8eb17
130119fafc4023e3
fe15f20ec7c9e922
f40b2726282bf62a
f4f2f0f61e0bdddf
44f71812fdeb0d08
e10fdcfb0feaf330
1e2ad20dcc19430a
dbe6e6d4fcf0eded
451a2e000beef0f6
18ef0ad829cbe9f5
06054121110a37d0
d91019bb26eebc12
49fcfd25df26e7ec
de1410ea13e2fd46
0d0500100023faf2
08d3072af525dffd
2c02380b1b1710fe
f4f3dde22111ddf7
f0f5fa0eee171127
dfe7df2a19cafa13
590c3c15252ede0e
001cfcfbf505e91e
154405f5d6063500
fc081ad9f4d7e2c4
fffff5391e0203bc
18ef0ad829cbe9f5
06054121110a37d0
d91019bb26eebc12
49fcfd25df26e7ec
10341ee7c3c9172e
29ea1705e4432cf3
f5fefcc5f6e5ebe9
23160923f71cf219
dff9f8d91204d123
14181813303531f8
17ff060c10ecdbd8
fd3e3f0706320b03
b0e2e0e90b14f125
43f1c903da380b0f
d8f52be800f6ebe9
e10c08e8e1060be3
e2fafe05fff9cf1f
0cfa0f1506e1eeff
19fcc6f40420d931
30122742ae1bfee1
10341ee7c3c9172e
29ea1705e4432cf3
f5fefcc5f6e5ebe9
23160923f71cf219
ca0e0bf9ecd3eb05
19e6e32fff15ef0a
c3e6fcef30080ff0
2408aff2f100fde8
c5b5e3cc13d6ffe7
011941fbf6481a2b
e404fe00200cdd41
1c29d11c241317fe
e90ff60c01deea43
f7ee1b2d081a36f2
de01e5ef23dbfdf9
03211c3a15311301
ef2306e1fd0da4f9
1c0f2f010f0ce9ea
3603c0fa2428df17
f1fe1612f8241ada
ca0e0bf9ecd3eb05
19e6e32fff15ef0a
c3e6fcef30080ff0
2408aff2f100fde8
f80bcb141da6030f
fa24e70a2b0744c6
ac10edcee204b719
f446213ffd190708
d203ede10bc9dafc
08d7f9f1fdf844d1
e7fc36fcf00e05eb
42f1fffd0f3a1fec
eadbfd04fe0b06dc
1dff1dfaf70517ec
0312f9b637d1ea0b
01fefd20dbf6090d
f4d1cbce21f0201b
103d2c07ea2313e4
f104fafa1def0eda
07d8e711140a00ec
f80bcb141da6030f
fa24e70a2b0744c6
ac10edcee204b719
f446213ffd190708
f0ffff2b0eb6d0d0
15fbfcfecdf4f4f6
111c11e2fd11f1ef
f80318e9f602e2b0
ee1102d9f1f2d9f7
fbfcfc53101ef8b3
f5c214f111e116fa
0d2727d60b1b0508
00e40ff513ead51c
45e52311f907250d
c237decbfaf0eb27
fb270d32e321481e
f0dfebdfe6d4cafa
41152c0b04151cf4
cedb1dc8370ef6ff
0ce7200b1229fed5
f0ffff2b0eb6d0d0
15fbfcfecdf4f4f6
111c11e2fd11f1ef
f80318e9f602e2b0
ebe702ee0bdded0e
1e061219e81234ea
fa01ffd0e9fde82b
02f0d0fcd8f10e19
de029f1911ee03ff
2723001cf417e63d
f511ffdaf4e8fffc
f1252f0aca0408f6
16e5c4ecd8b9bd09
22eef9292421f9af
d1f3f50a04d5e70b
4614f02c13401308
d1df11f0f5e3c70c
f7e63b07030ff700
210a19e3fcfbf609
3afce70fa7cc30d8
ebe702ee0bdded0e
1e061219e81234ea
fa01ffd0e9fde82b
02f0d0fcd8f10e19
d3fff2df0af40021
0ef73609da5b35ed
b3070df00d17f72e
410b07fe0220e61c
f7f2e6eafceae8e3
32e90720ff3a28e9
eae4dbe3f5000b28
f30f0df3fdfbfb0b
d603f804ff06c202
e026c7f6f940e50a
db02efd42016e2ea
1418115e11ee13f3
f90604b6f2d917fd
d022f70c26133be4
20f5ea141ef1de48
37ea0eefc9293b15
d3fff2df0af40021
0ef73609da5b35ed
b3070df00d17f72e
410b07fe0220e61c
ca05e6cfc2f8e5dc
0a19e525daf911ea
b4e80cce31b0ce10
ef0d2218c1f131ee
00d3f1f0eae9e711
1e1cfe1324fb02fa
d31be6fb13cc4117
f02214ffbffb04d8
0b26f0fed8cbfff0
35161a13d920f926
ee10def60e1ae016
01190bef1ae6111b
efd4f2ee08efd82d
edf31b1a0f0a1fdc
c81e21fe2ac9cf02
15e6e92721481aea
ca05e6cfc2f8e5dc
0a19e525daf911ea
b4e80cce31b0ce10
ef0d2218c1f131ee
f1c8d59d01ffe1e2
11ffe909c4412005
ede1cfd924e5eb32
fe220c1be6212cde
d7efc1faf9f7e300
140af6f11930ed18
cc1422ef2ac7dd1c
230b21f2c624dfe0
fae2f1011517e70d
16c3262611fe06dc
1ed4f0f207e70408
f6e80e07fdf10ff9
af0bfdadedeada11
2905f0052d203e25
f427ee21f409ef13
ff17bb11170c00fd
f1c8d59d01ffe1e2
11ffe909c4412005
ede1cfd924e5eb32
fe220c1be6212cde
d408e6e8f4e4163d
1930f50db7e00adc
f3f0fb02e0cff10c
17190be5eb2f32e6
f9fcba00e5effdeb
3fed18f2123f44e4
07f3f4ebfdcd1911
f1d22f03f6190cf6
f2f72bb1fdfee1d4
23070c17f5bceb09
f0dd15f8f1d7e925
0bf0fb42db192806
0d12e3ba1fb9d7d9
011c2d08f3071ae9
eae72e151018d917
4f01fd2d00110803
d408e6e8f4e4163d
1930f50db7e00adc
f3f0fb02e0cff10c
17190be5eb2f32e6
090912f2f6fae70d
080cf73f0e2f16fe
d8f206fc2109e524
11d90e2601382de0
f21907d408e4f3e8
f50fe10cea161008
d414e6ddebe8d509
f4233e14c91a08d2
f519edf9dffe0b1b
620c1008ede442f1
eeffb731ef23ade3
1e2dfeeec7151116
11ebe4c4fec5f728
f81cf1231a0309f6
ff0024e9f8d7250f
5f272501d737dc0b
090912f2f6fae70d
080cf73f0e2f16fe
d8f206fc2109e524
11d90e2601382de0
ffd820c63fe11737
0d180b2c231a05f8
e9edebec07fbf020
0e0a1011dc465328
06c0e1f805c6010c
0a21f00906210216
fae5d9e4e4d4da0d
1bf6082bf70bed2d
db02082a1f1cce09
0cfd130afc072cd9
040bf8f80d0f2707
ff25f2101cf236d2
edf51e0029c7ec0a
32d63ef4f3461aee
c31ad5b1fc1de223
3abcf80c11f90c17
ffd820c63fe11737
0d180b2c231a05f8
e9edebec07fbf020
0e0a1011dc465328
e5ccf9dc1ee9faf5
ee0ff8fcf2120ed8
b1c301bb12be02e1
07dc034208ff2420
df0c220b0802ecf6
f906eefd152df912
d20f16f6d7e7e54a
1af927efe116ed03
ee090108e405bd20
dc042d3f200923d0
ccf6d0d813e1d410
2d2624f3f8d6f839
c31303e715d90f1a
08090dfab1230ec2
2214daef09e1c104
0c1b0921011816f4
e5ccf9dc1ee9faf5
ee0ff8fcf2120ed8
b1c301bb12be02e1
07dc034208ff2420
fe01d706250bc72c
00030dff0e1238d7
2a0bfbfc1abc1df2
4303de37da0e06e4
f30511e8efe5f2d1
ef2af9032b042cfb
071900fef615ecfb
2d191806e535ecff
1701e2ed2c070a0d
080613381217d524
bac4c7f0f505ea2f
63e8fb1a00683fe6
fbdf05cc0ddb04f5
1e031429e70c4cca
edfafaf7f4eaef18
32f403f9eced1f12
fe01d706250bc72c
00030dff0e1238d7
2a0bfbfc1abc1df2
4303de37da0e06e4
b8e4bc05fdcc0504
15c61517d31a06f0
05c6111400e1c607
0c1101dbb2e8f5f0
f52a07ddfb02e83c
fafebe28101df6e0
ba04f1db010eee1f
30f110ff1ce5fb14
b6e1f5d106dbe9f5
eaf71133ee3832c9
ff01e0fe15f4cafc
23042239fa2621ef
f4e1200a0ae3fbdf
1ff3092aef301022
13d2e30713fbcef2
ee21152b4016f9e3
b8e4bc05fdcc0504
15c61517d31a06f0
05c6111400e1c607
0c1101dbb2e8f5f0
0c0201e408df0110
26f8eb2a12200724
a5fefb06e6d30a20
032bf108fd1807ba
d6ecfedc2ef61c24
1913f149f9131c11
f63bde093c0721f1
f614f10c0f21190d
03ebdc1213d5fae2
2fd91d00d41a46e0
dbd3fae20f04dd4c
1edb29242cdb1410
e4e5fdea33cdc7d6
071a2c3cdefc19e7
1e0bf303ece2d713
102605f53c1633f0
0c0201e408df0110
26f8eb2a12200724
a5fefb06e6d30a20
032bf108fd1807ba
ced1b10b1c1af2ee
e8001607f3f018e5
1aecfaeff0ba0c1a
32331736e9f428d8
d946f8f71ae3d226
f3f92b0906123af2
fbe5dee11416dd0e
f60018ff0a261317
bfdafce51dc8e925
feffd9020adaffcd
d2292205b8ecf503
0801d112f510ff08
e3e9cad231d7fd10
16dfd84e012e0809
e0e8e4080cc4e6cf
2e19f21af8250506
ced1b10b1c1af2ee
e8001607f3f018e5
1aecfaeff0ba0c1a
32331736e9f428d8
ca061a241ee8e404
0828d64f122f41e4
1b19d9b814d2014b
27470a0df60f1cd8
f0e5e4f81df80012
f8c83c27c4071cce
e9fff3ec0acbd9f6
20281fe918e33001
f11902e80df20cf0
0ef610293920e63a
ffff20ee30d3ea02
2dec10e5e1dd0804
e4e7f40804dfc71b
2d2c3028f8fcfd11
e408f3f7e5de0e13
0906df1f221c2005
ca061a241ee8e404
0828d64f122f41e4
1b19d9b814d2014b
27470a0df60f1cd8
eaca13e223d3cf00
0e0e0723bc1e01db
103ef3f9fd10cfe3
fc030e70ee1413e5
f40012ff24d8eaf2
2202082c01fc10f3
ee0fc9fa0d06e2d3
171b25e7e913ff25
d6c7ebf3b7bee448
172426fc162515ee
bc25fdd61be92910
2c14e517de090501
e6e90b0cd2f1f9f7
f2c2fa18edff1fdb
e1fdf2f3ddbdd61c
fb2a17f5f7e615db
eaca13e223d3cf00
0e0e0723bc1e01db
103ef3f9fd10cfe3
fc030e70ee1413e5
f2beeace00f80cdd
3719f3e4025027d9
07f3c82b1303d81b
3af81520dbd510e1
ecfdebd303eeed09
09c1fed2fdee53d2
f7e3dedb26e40aea
2426f745d00746f9
efece1ccffcaf417
17f90602056810ff
c91e21e204e3f0f5
f614fa291610e023
fdfeeae121f20110
02061918fde307ee
fa16ece9ffd7e82d
1e0ad4ec350d0d08
f2beeace00f80cdd
3719f3e4025027d9
07f3c82b1303d81b
3af81520dbd510e1
d4ec05f9ebbeeb2a
f006c9f52128faf9
f70f16b421c0d209
0fe7182cdfde13e7
b4d8d8d2ef02fef9
192fe20402d81dfc
d023000d08d5eb1c
261016fe010c00f4
0fd911d428f5ee07
28cb1ff1f412fb27
e2f7fbfbf6ddcd17
141c6af3fe051d14
de0de4e8f9eee6d3
f2fa1b1ff50e27e4
fee231f03eff1910
ed102e35064524c1
d4ec05f9ebbeeb2a
f006c9f52128faf9
f70f16b421c0d209
0fe7182cdfde13e7
a7ede40200f3ff30
f709150c2205172d
a41fd7c80a240dea
0bea0c1cfe1107ef
f6dbeaf517fbbf32
270d110eef2a1403
ef150bf8fdfde920
9f26f2550efef619
ddef0bd13bffda22
1bfef61af8ec11e6
f210f22efdd4e3e8
13fefd050f1bd913
1de7d9060cd3dd22
2d0e071d066445e6
f1db17f31fcf05fa
29f31713ef1a27e2
a7ede40200f3ff30
f709150c2205172d
a41fd7c80a240dea
0bea0c1cfe1107ef
