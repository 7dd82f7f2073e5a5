0a0423f2093308da
d82dea0ecbb5152b
0bd912ed0ec5350b
0517d4d6bafaf428
faee05e9dd350118
2306010223c40c2a
f6e6fc08fdedbae3
fb16d414dcf33a31
0bfeff0af53afef5
e319d1f6e30dd62a
f7f526f82df9cc1b
f80d0acaec00ed0d
2adb1efb35d8e8e6
e713c21dec001a12
1aebdbd826b4fbd7
003bca12cc1103ee
28c630ecf5eddff3
2027e6efc40e03f8
080ce8dfec0522f5
fe42fbfad5ddf146
de0237f4e52ef38b
e509eae7b2eff31a
2b002bf5290af8f5
eb24eac0fcfefa2f
06bce4f03d00db0b
07e7fc23ebeb15ee
27062607022209fc
f10ee810fdec4be0
16031fe8f5d5eec6
eb0aec30e6efe321
dc05e3faf413f0fa
023bcb14cd1302ee
26c42feaf4eedff4
2126e6f0c51002f8
090ce7e0ec0622f3
f51df63df5223bf7
0ab60301303804af
da4d0e1bedfd120a
35ec4cf1e0391b0c
4022e711e4061e20
fae4dfba2cf5eeda
03ffe825eaf0ef0b
14de1602fb23f4e2
dbe5eff3b007eb19
33f21b2e1ceafcdc
0b35dfc9dff11e1c
fd2ef9f40bf92334
0006ee24fd0630f9
04020efcf01001e6
1a0fd7da09001f0e
0afb33ef300e05ca
f61ef83df6223af5
07b60300323601af
dd4e0f1aedfe130a
35ea4ceee23a1b0b
071ef21ae5b5d942
1eb9c20d2715fb1b
b405e0000bbf3327
e5cef2f30cf008dc
05f8cc05def600cf
fce11fe81810f9f6
1309f123bf1d1ef8
f10627fd1c15f9f8
fe16c02ddffc000f
2707160c1cf8ddf8
0528e52cd31b0b0c
1cdf1b05faffdcb8
bb15110f2dcf1802
fbdd1c460de709ef
21f3da0edc2be513
eafc01e2f9f7deb4
081df31be2b6db43
1bb8c20f2814fc1b
b408e00109bf3425
e3cff2f30cef07dc
cefcc71df500f925
0ced09fb0a0aedf5
dd1b1614f3051513
e2050afa2cf01104
de35e110f013131c
5be609353deac8ed
1d01fdfec3e0d745
ecce1ed4371ef6d7
05f8fdee0fff230f
15cc65dc271fea04
032edc2718cd0ff5
f5d21b152a27d5e9
f911fe3d18030b12
04eebcf819e91309
11e9fcf707053e14
c7fa39f511ee3bee
cefec81ff500fb25
0bed09fb0a0aecf6
de1d1713f3061612
e2060afa2cef1103
faf9eafac7de163d
132a51f016e3dff0
201a190af4e3f123
f6e24bf1f705ec15
3701f8ea06223104
020015d12618e9ca
ebeae4e3f116f213
ec021cb92c1ae807
03391719cef34012
3cad1df926082fdd
e76af00d210709ed
12ef0cf3081cf4fe
dd20c5f2e404220b
e700e8c312e50c02
00150b01f919e93c
13e2ee19272ef9f2
faf9eafbc6e0183c
142a50ed14e2dff1
20191a0af3e4f223
f5e34beef705ed16
3c41ece3e6022732
39ba2bcc55041ae8
1c18dde5f81bfe34
fee513fa25fddbec
c726fdfa02e912f3
092d18dc33e0dbcd
da13e7f8ffd03212
1bdd02e31e11e10d
1214ef24e4f824ff
36272ee602fc0df3
f407f9fce648e506
f1ec200e1ceb1600
5445e925dbf43f18
ed02fde0e6260d08
dd130b12d7de0509
f1fbeef0d71b0cdb
3e3febe4e6032931
36b829cb550119e7
1d17dce6f91b0034
fde512f925fbdbed
211b060913c2dc1a
1eeff0eef107e2ee
07070bf005def726
ceb317a632ee16e7
f731fb08f0f13023
1ef4f4d1110711fa
f206dcd2cac1d514
d6f245fe00dbd8e5
1410e2160b211f0b
2ef255fc1f14bbd1
ee171408f21e1cef
10fee00020efe901
ba33f30dde0f21e5
e20321d1312ddfed
f91ce4f5dc2d10fd
e1051ee930df08df
221a060911c2dd1b
1eeeefeff108e2ef
07070bef04def926
cbb514a531ec15e7
d5160022d31b280e
21f6fced0922ecbe
2cfb18e0b60feff0
ffe719f8f9c7dbe0
f43eca3c9509e731
f6f410d30f2ab908
0f26eefec90415f0
f7dce9fefc00f301
f20fc70427ccfff5
03c507d918082813
0a260231fe080d0d
feec2018e3041cc3
f9f3dffcee31151e
033a18dc09eae6fe
2a34e4dce0e5160f
1cec05de1822cae0
d6180222d41c290d
20f4fbee0a22e9bf
2cfa17dfb612eef1
fee718f7f7c7d9e1
e617c40cf0fdff14
17fd53ee2cffc1b5
290bdd6f05d305f2
f5e52f0b1ae30a02
ee1dcf05dfeed70c
f5fb0d00fd1a0226
ea51f9e4f0ed2529
02d1f8d70cf5ecfe
230a2329c4f84732
edf22302e203dbf0
1f2dfb19defa03ff
22e7e30d27e5030d
d7eb110ed3ece1ff
daf612fb12d6bbbf
03f5f618cb2bfa0b
0fddd802e7fce1f8
e718c50ef0fe0014
17fc52eb2cfdbeb8
290ae17003d305f2
f4e5300919e30a01
330d981ecd0112cb
fdef0001f8060bfd
c4f9c90bf5141f0e
03fb040a1c1a010a
e7060415ecfcffff
fdee08161ce305f1
f72fe4f3d82ffff3
0ee4f6d50140a2a5
2d0fea31b71b0f53
ebe407fb2b190f09
1e0cf42cbdead412
eae311d0f203cbde
12fbe9f81e012119
2ddfede616c9f8f6
02290a2c1af420fd
0ac9ec0e1cf7cff5
330b9922cd0310ca
fdf00001f8070bfd
c4fbca0df614200c
03fb040a1d19010a
0aef0aebd3ee0ef8
dc0c150c08d8f90e
26f5e9e3f907271c
1bf1280b47fac6b6
c42ff91f20e6fbfc
09f3dbb610ed03f0
2df8df0bc6d9192a
0fdd1dd201b402f0
2a1cfd23cadd0bf8
fbf00aeaed190d1e
f3130834eab64f04
ece513cc2dd4e916
e32bec11dffc120b
ecdefafc06e7fbe7
f742e124002ed024
05d91b2a10fcc6dd
0aef09ebd2f00ef8
dc0e150b06d8fa0e
25f4e8e4f907281a
1bf0280a46f7c3b8
09081533f10d2533
07e1cef0021109f0
0b1607f0ce10ef02
d6e40bda091bcda0
25ffd41dd5db0aef
ebc21bc72ccfea08
ca1a011bec10263e
f8dcfdfb2403cbd8
ae23070c1f1eeffd
07011414100dde3f
1d02e714f9f21b07
0fb5e8eff0f110fb
faffd51fd6282711
e7e83f000afee147
15d5cd23cd11f419
e2e712141e16fbe2
0a081732f10d2732
06e1cef2021108f0
0c1607f0cf12ef03
d5e509d90a1acaa2
142bfafdfdff0a18
07ef20e207cce7f6
02eef2fddcf43009
04eaee06e517d4ea
3033ce24e3091f3c
de09f2bf05d3d5d6
16eafa21c50eead1
42f5faefeafee6f1
fb31050ad4fe0327
1fdf25d7e41d04e8
0c231fc2deed08e7
f00604f23d0849ec
060ce0fc11040bca
edb31cec25fadf12
10f9dd38c94421fe
01da02d33115bacd
152afafdfdff0b17
06ef1fe105cce6f7
01eef2fedcf53108
03eaee07e618d4eb
211ff30d0bf4f929
f0ea45e5eb0df4d9
d5d9150011f523be
00d218f82706c836
fe04fe3bc5390117
18d7fdcd14fee7ff
f7dfb80ce826fc00
f4e1fabb37eae0e0
0d0406042bf13201
e4f003ebfec6bce3
29151604cbf9f5ed
f5cfe509340cf3c2
fb2eeb1a0c14e80c
17f9ecd91ff8f8e8
002eee1ee3d4041f
cae6263b41efd800
221ef30d0bf3fb29
f0ea44e3eb0ef3d9
d3da15ff11f421bd
ffd218f72704ca38
28f7ccfc11ec14f9
23e4120e270fee14
131b1b43d6e746fb
ccf126fe2ed6f5ea
190f46080609000a
fefb06def6f31ee1
23d1ed34d1f51a01
34fb26fae4b420f0
0639ed1110e6f90b
e5c00ee406fcf0fa
cd5cf528012c323e
e3f70eff20f0dc0a
eddfe90201fc30ed
e7fee5fa58d2dfdf
053af233c6f117f3
f7e4fdf62311eaeb
27f6ccfd11eb14f9
22e3130e270def15
141a1d42d5e946f9
cbf226fd2cd4f4eb
e00cfa0cdf0c1a25
fcf3e6d3192908d7
f4e7090ae1020fff
dfca12c75c08f2f8
e3dee72bdf21260f
d4c2e31f00debefb
10ff03053ce502f4
fea11ab613f82716
20fb1af9bd11320c
c6e618fc07e00ef1
1f0eec230409e70f
b0e414e91afcd1f0
f31be61df0f0fd2d
28f52011e4eddf1f
070bea1cda2434cf
2fedfefe0aefc7e4
e00dfa0ddf0d1b24
fcf3e4d41b2807d6
f3e7090ae1030fff
ddcb10c75d04f2f9
24080aed11fb3821
e5f6d9e0ffe1e40a
06361115e408e4f0
01d93bd11dcdceed
22f2bd32e215151f
c60b0ef618fbce08
1537f015bfe528eb
d42b02ea0ef201f3
081bf423f60319f9
fdd621002806110a
ee141111e313c821
cbff12d20ebadddc
f5fd15c8e3ea46e2
00e518c9fdfdc8dd
b62a0deaf4031f1e
21d1eac4fc132a16
240709ed11fb391f
e4f7d8e1fde1e40b
07361214e409e3f1
00d939cf1bcccdef
feef18080a2354e2
f7fb38f00421ddf3
3b20ef01efe7e9ed
4ceb24fb0519e1c3
0d142517deeb1214
f0ea06c010fe04eb
f10314fcf218f7e5
fa0ad00a271fe938
f225e405c3191ff3
e91123efc5d5f3ec
4cfe11f7cf0f0c2d
05d207f228bf0a13
1937f12ff20739ee
f0c71acc0be4eae7
ff203240e907081d
dbfc36e21dcedbdb
fdef19070b2353df
f7fc37ee0620ddf4
3c1eef01eee8e9ee
4be824f90618dfc4
1530d0d5d7ea1ee3
c70af5f6d2f3b8c5
141f0529de0ce6f5
dd003a92040ed9e6
14f8052703ffdaf0
e6e1f6f937ef04d8
251acf1df1331cfe
fbfacb0601ec0003
0e15da140adc1ce0
f4ef14df25d3e7e5
c8180526e71b610c
23ebf20812eedae5
0e5303091ae116fb
1fe9f5da37d3e509
07e51911cc20f5f5
de05fe081cf80204
172fced6d6ec1de2
c70cf5f6d2f5b6c8
151e0628de0de5f6
dd013690040ed8e8
1bd1bc1af21ae202
0abc08ef00e806d6
0b03121ac8fb1b06
cde921fa15e1ab14
24440f23e60f08f2
aed6d8e606d3e613
09fe2821f102210b
ee142105f9040ae3
3022fa5c070326c4
0a131ee829ecd0c9
dc0c0314cbf73ceb
ebd3ff150006ff08
cd24fe0fe0dcd224
2dd016faf4e9dd02
05dd16f1032119fc
d7eef5d323dfdbef
19d0bd1df31ae203
07bc07ef00e805d6
0b021319c8fd1b05
cceb21f914e1ac17
1bd10534e1020d18
fef609fd2109e30e
e2fd2917e71e1dc2
eade1ce7151109d9
1b0bf830ffedffeb
ecedf9fbe1de0014
3008fde914f45f0d
0fc03ad61afb0f23
10362e32ccfd461b
ebec0ae2f512c411
34e504ebea161227
cdf2d6e33fdd0cda
380be114bd1a1eec
05dd1ad6e7b9e2fd
ee0bf319f737e316
3cd3f910f9f5e7f1
19d00734e1030e17
fef609fc2108e40f
e2fe2a16e81e1bc1
e8de1be6151007d8
0e260916ca05052d
f41506ea2ff2dcf2
d8fd0918e6f52cea
e80ae6df09d8cf19
f62b0611de2e4103
d3e61e04400ce00c
29ffe52df50c08f6
bc04c1f3f8d6fee0
453b1c20e91107f3
cffff227ee12ec08
e2370146a521fefd
0cd4f81df7e7fed5
f5e0d11e191222ff
010b15d51ee4e713
12150a2d21ba0708
08d639f5cfca0011
10250916ca07072d
f41506ea2ef0dcf3
d7fe0917e6f62be9
e90be5e007d8d01b
f42ff5f0d409151e
d1efd72104e9fcfb
fa230311bc1d26db
db23f0f30f120212
312d0eeed201f0ce
210c1bca03d5e400
ce361215f2f003ff
de24f3f3d4f5ee22
2b11fd17e4f622fe
d5e8f6e5e7b008cc
34f1c3240a1b06f7
ef0f0bb421ded2f3
17e63f01e4132d15
2ebc02fe1d1ee0e2
1412eb2cee0125f3
ead024b6efddccf8
f630f5f0d50a161d
d0f1d82204e8fcfb
fb230310bd1f24d9
dd24eff310110312
e128f4040218fccc
e6f8cef128e1cf27
08f9ffe9effb33e3
d9d33bdbdae1f829
0b060417f2e7dcbf
cffd0cf2180301ef
2218fb5817f4390d
cbf7d30732b8d9d7
d22dea1bed0d2e11
1313edff15d7d9e4
1de6f328c4e7fc3a
e9f000e50607d316
2428231d0d1c2c06
d2010df6efdb1deb
dffc17e9d20b1127
e5d712b911d7ec0f
e229f4050318facc
e6f9cdf227dfd129
08f9ffeaeffc31e1
d7d53ad9d9e3f929
1721d605e11018e7
f0f311182cd63d11
2efe0139f40909d7
f6fefbe5fae80dd5
2cfdf137da1aee1e
26ece6d8161cb100
3e01d1270c0b1e2e
fff0000316e3060d
333014db03112f21
fce715151b102426
01f7d427f31055ef
f0e6d8f314e3c820
291d1df11f364306
f1f9e8dcf8e6e025
ecfa4256c7eef6fe
09f8f2e0efe8cfed
1820d607e21117e6
f0f311172ad43e0e
2efc0339f40907d6
f6fefae6fae80cd4
d805d207f4190ae8
f1d800e812db04c8
0a3526ea04140c03
fa2afcfdce15c4f8
2703df24263f49fd
dae10dd90ef5ea10
2210ecfee44745fb
15fe13f411f1f8f6
29182d160d0a0015
eef10e051cd2220b
eaef2e3ceaec2411
dce0fcd63941e53c
d5180d010939fff9
aaf4dbd23e15f1ff
3cff2f33ed1117d8
f0071cf31ee2f607
d807d209f51a09e8
efd8ffe811da02c8
0c3425e804140c02
fb2afcfdcf17c3fa
1406fcf2022b39f4
0e0f1ff3f7caf5e1
fc1fd028b21d1330
fffbd9e40f17caf9
d3e429270c02f5d7
9b27cecd1217e1fc
f10120fbf512350f
f6cc24e508fecf09
3603170efd1ff82e
d4f512d1f4defb24
102c09f7c90032fb
e20607fd17f9e649
26472126f44808e0
fd0e22c7ff0d0228
231ffdf40c11ce12
f4e9e1f703dfe1f9
1405fbf2032b38f2
0e0e1ef2f5caf4e1
fd1fd12ab320152f
fffbd8e61016c9fb
eaeae1fa040c2210
130f00c0ede6dc30
f405043b07d50203
da0efb2c0fff1027
3d420b19e60614fa
c0eef5f508f214db
2a1301021a11f11a
0501f7f90ecc1ae9
0f09f519dcfc54ef
e7efd5ce06cdca3a
2ceb270115444324
10f009d31bf92c1e
2febf338f42c40eb
19e4f60e50ccc500
1c1df70ffa1efb0d
e4d0dae80725e51d
eaeae1fc040c220e
130efec0ece7de32
f405063b05d50203
da10fd2c0fff1126
e5055115f3191e1f
d0da05dfe912d60f
c1030e28fa2746de
c302d02e09ddcfbd
39fff44ae636feff
fd37f5d515d50e0c
d6030837ef1a3fec
dbe4dd04fcfff23d
3908d51de22d07d6
dacf2e0defe7b6f8
f42e09f7010e0e13
e1ec05f7100ffd1b
49f70927f0f4e9e9
fbee05ff26eefb13
1feb1e15fd23fe10
faf411e8fb0e11fc
e6065212f4191f1e
cfdb04dfea13d711
c1060f27fc2845dc
c404d22f08ddccbf
f313032d06f42203
03daeedb44d2c61e
f7f20704e85b54e8
ceddf2e31d04e115
f415f834f439fa0d
f7ecf2f81a01e034
19e2fe1adf112ddf
d4e42deafce604f9
01eb4f113b1c250f
131cebd90ffafd14
4bf026f61c10f52e
06dbe5cd1ceff1fa
1021e502eff74b08
f2eaee16f8141517
66f8e51305fec914
df0c0308f3cd0328
f414052d06f32201
02d9eddc43d0c720
f7f30704ec5c53e5
cddff1e41e03e116
fa3f1d21e4f70fe1
ca16f7f808f3de17
18fbf621031d0df9
ebe4cdce32f4ec04
da30ff0608e224e7
1c2430140db5e1f0
02f5202fcbef3608
ec37e1eaeef2fdec
0b0cf90ffe11150c
fdcb0ee1eefbf801
3549f6e1183a34e5
ebf7f5080dc80d55
3e170dff12110508
d72939c527010bf4
2fee4f161e4309db
e50cdadd14f6e6ed
fd3f1e20e4f80ee0
ca18f7f908f3df18
18faf722041d0cf9
eae5ccd032f2ec05
1ee4fa0c302614fe
c4efbde81c120601
28e7fa0a0b0e1604
f20b0ed70e101b20
2beced2d07d322d4
f00b080625b2d9f5
0d461f260a1f0b1c
e608d950efe00c12
0613fa28dfff07e1
05e61801330bd73a
000b2729030a2bf8
37e6bcee1dcae122
fbfaf338000218fd
bb10efee12be0bd0
221a25ef0c3743fe
dcea28cbf5e0f416
1de3fa0d312414fd
c4f1bdeb1c110601
27e5fb0a0c0e1603
f20c0dd60f0f1c1f
07460df0081421d4
f91514e4320ec2c9
0dc9ed2df9340516
c8dc29f6f303f403
24faf229e4fff5f3
e238eae3d4e3f40b
e1d80f10f6211808
d6ebaf13c2e6c40c
020f00f1fd480fee
e616f8e127e3281d
3afff301f4182eef
20dbe8aff90bef17
03292507de1203ec
e7c1ebfee00ee612
2bda270cec3afbc6
d6e3e5e325f7eafe
0a460df008131fd3
fa1513e3330dc0cb
0bc8ee2efb350516
c7de29f4f303f403
2be4f122de050c03
0cdbd3e812dab401
10161520d44112ec
fecc1eedee12f30e
e02dfd0ee40516f1
fe08d0060ab7fe20
1bf507f8e1fc13fc
bc18d9f304c4f0f8
fef61b170f3e120f
d7fcaf20fe442136
0b07f814fb1c3cf1
d5f7cac701ddd50d
26fce5071d041b0f
e8dbee2203edf219
1dd6da2423cefae6
e11f19b4e9b71c0c
2ae2f222de060c03
0bdbd3e911d9b504
1116161fd64312eb
fccc1decee12f40f
02fc0618f242f9f9
c90bd9ecfcd6ed31
47ffd5ee1700060c
a01710f8dfd90831
fd1ceb02e21eec19
efefb0d3eaf4e5fe
d7e5141b1d242ee4
d306f20c22cefe00
32ed26282b473dec
23e7f1bbfff2e703
0331d619ddf31fc6
d117f5e51501d7f4
080a1807bdfd1fcd
ff13c5e403fd2e05
1f1402dff1101cf2
0de7ebffe81de5e6
02fc0718f443f9fa
ca0dd8edfbd6ef32
46fcd5ef17ff070b
a11a0ff8deda0a31
1f132be6c2fc0803
e4e2f7fd0cfff9ee
2f090a06203ed8fa
e5e4d3f1e5eaeb0d
1b1eef04021df312
fdf8d71d09d6d21a
30c8fa62122432f6
150cd8ed100afeea
02f5f1fcf71522da
0cece8e115fbf345
232e0548ec3525f2
0d290cf1bd09f324
40e2e9262a164adb
ea37c44410f30113
fc081c10ed1ee6e4
d0e407c219ede8f2
20122ae5c2fe0803
e3e3f7fd0cfff9ef
2f080a05223dd8fb
e4e5d2f2e4ebeb0e
0903120a35431ad5
f2c607fe19d3fcdd
fbf71b08f2100dfc
e7dcfa0a07e9e908
16ed33140003dada
081bfce8f718f4e9
41d72ef1e9e11d1f
f734ddeb00c7e1f4
18e327fdd53d24f1
edeb21cff4089914
3a17cd1f1b19c5dc
d7fce00905eee62c
fc02012b0a2b100f
f1e8d4dd11d2fe22
2a1d1df11ec6e3b9
f61605cf09ccd528
09021309374119d4
f0c707fe18d3fbdd
fbf81c07f2110dfb
e5ddfa0a06e8ea09
f60af7fcdd15071c
db12e91122171c1d
0c09153af7f41df5
ff1ee8ff39f92717
21e710151a51eff2
0a05ee03c1d5eafd
24eb0f33030cdce9
d1cbdfd7eec3dcf5
22f3450b00181806
06ee0602e7e71148
f9f920f8cb1afcd7
e9e6eb040cfece24
44161126fc0c5b28
eafd05f7d3f5092b
540ce01cfc0718e4
1c33f3fbd4dca414
f60af7fddd16081c
dc14ea1223161d1c
0d081739f6f41cf4
001ee80039f72715
28e4220701111814
1a0debf912e5fafa
26023921ee0af023
dff10bf5db08ff0e
031a5528ec1a2cbf
e2e90cbd0613f600
05ed1a2ff50c1dd1
c627d508e9e5aafc
12f902e229ff2ec7
f7292920e4dcfe25
0d351bf90440dd06
f8f8f017e9d3f70e
19ee0933e6ee4dd7
f5e8e0030dd214dd
470913fb0012e4e5
031f2fc50ace193f
27e3230602111913
1a0cebfa11e4fafa
26013a1fee0bf224
def20bf5db09000e
3209171ee946fa08
cedadd011901030c
2a1d1d100e0833d3
02a51306d8e4faf7
221d041800ef1599
e64122eafecf10eb
11e2201ef714040c
05fed80f0cded5f8
05d35116fa1c07d9
d61b0b0ae3e6ef20
f8cb0c07faf20f03
ce30ced7e3d70823
05fad719fbf4f7dd
c80826fa17ddd8ed
e4082aec0c2f25bd
05e7bee7de0c03f0
3207181deb47fa09
cddcdd021900030c
2b1b1e0f0f0831d1
ffa51305d7e5faf7
04b43d25e810fad7
e0e500d841ebf81b
05041d062a3fffc3
bb0401d20308e8f7
17f930fafa08f405
d409b91ee316e43f
38f7d91cde270de9
02edd4d90bde2513
feef30110b11defe
e7c912290edde8f4
f70329fffbf22903
e106de18daffdfdd
19e6021f1fe007c8
03f132f6f0ddef2a
fbea000c330f2300
dd13f7ecf18dd50e
01b43e22e911f8d8
dfe6fed840e8f91b
05041d052c3dfdc3
bb0700d20308e7f8
27100302dd041407
edfde514d6f93f22
05013cf5f418e5ff
f5f2e6effbb6d50e
2d20fbf912f1d2f6
ed05f0ede9bfea12
09dcf402dc012a0b
ffdbd008fbced427
e4f40a0027fa2cdf
fd13e711cd05dc24
2d1a2a32f52a2c1c
c8e8de05031b1037
0ae5030bee1908f5
dd5cf49209dcf628
efb8fa073139f6fc
bcebf5f01309f22b
280f0302dd051406
edfee615d6fa4020
05013bf3f519e500
f5f3e5f0f9b6d60f
17f4fd11131ddbe8
29f2e8ede6030d12
0b06280b07ee1dd0
2900f9ffded1d727
200225032218f512
f0fbea24f2e3db29
fd0a06f5eb02c916
c3f9ecc03bfb0933
15c408022106fe09
d40fd6150fe2fbd3
28e52d072a05e6e4
f914f0da0fe6edff
f8c91b1bef0923d9
c7e7cfd3c6acdd31
451d10ddf03209c4
e41337ee1005a401
16f3fe11141ddae9
28f1e7eee6040e11
0b06280a07ee1bcf
29fef900dcd3d828
1ef12000471a2618
e8f9cdfe06f82d25
17dd05f21a1b2dec
2e27f1dcfe06e317
f1fc09251a00152b
dbf303dcf6ce1c02
25efc82b43e22e02
f9eeda12f718ed25
14ff4d26f72fefe2
cef6fefe20ba011d
f6034605f459290e
c91c080ffc00fa2a
f207f103f412c3ba
e912ebfce1d9e72d
1ee90809d80426f2
c403c5250a051a28
1df020ff48182717
e8facd0006f72e23
16dc05f21b1a2cea
2f25f0dcfe06e418
120b001ec333e21f
b746e91ce7100afa
f1f2fdfedc0a1e18
21e7f8ebf7b9ea28
44e4ecfe0f1a09d3
d415f8f4b6fb1321
1b2d36e91a03de0c
fe1704fbeec1fd10
25f4d51503ea40d2
ec14ec2deff0e02a
f80e2510fffc3deb
e017d003e2fb0eff
f8233d100df7fbd1
e329efc1e8d90214
f9f647000036d8bf
e608d9e10ff6d20e
120a011ec535e320
b949ea1de71109fa
f1f3fdfedd0c1f17
20e6f7ebf5b9eb29
360ad1281429fbe0
00eefc06fde2e506
3ed13e15e315fbd3
3807c5e2d5c8ff43
21d1172b17fae0d8
d5291a0be411d11a
07103308111e0ed7
e627d912fde6250e
26e319df082627e1
fb13ed01d8deb605
f6ccf92cc82bcb1c
f4f9c8d8f9dc04f2
122301edf8111816
f109cc2bff22f941
15fde8f11c02fc11
e3cde1efe616f81f
3608d32a1529fae1
ffeefc06fce2e507
3ccf3f13e416f9d3
3805c4e4d3ca0143
15be033f172dedd6
ceead1d926ecf521
1cd8141517e3e9e0
0d3dd6f5d7fa103f
0c0428fbc4152c07
ce02e738bbcf05f0
f5ffebfd0efff915
e50bfec6bdb312f6
090536190e22f5e6
ee02ee22f8bde11d
2e20ff0bf1ed2bd9
171b060d24c603e6
24e227e40eef0009
fafce6f0f3def41b
040a1ad4f2e00ec4
e409f8eccf18e43d
13bd053f182cebd7
ceeccfdb25ebf621
1ad7151416e2e8e1
0f3dd5f6d7fb123f
18d1101e032621d5
e93adac8f5df040d
1a103406e906e3ea
ef1fe5f0b80df639
17fb460f20162f12
0506c20615052e0e
3df30e0ff60ffc15
022be51aca022a29
0e40cbfa16f7ebf6
18dc0230c9d0f643
17d6ff13d80025df
f10e1e04f0c00215
f9ea232f13274304
e40cc1d72ee8fe1c
21de14dd220f06ec
e3ea0b38f4fe0404
16d1111d042620d4
eb3ad8c9f4e0040d
1b0f3404e907e3eb
f01fe4f1b910f839
1bfefde5c62d1cd1
f1ed0ffae3d7f400
25fde318f40d0bf9
0e49f3dac513f6c5
2df0f2dbe21d060a
09dcc41fe5c81d37
23ec4edf29fa38d7
dc27e7ee05f2151d
14de101f082a08f9
1101e6efe00c0411
e1d312052ffdfecd
c42ab3cee8dbdf2d
11022af310eadef7
ee2ee80cc6d4fd0e
ee110806e3120fbf
d4d5f9fd050d310d
1bfdfce5c72f1ad0
f1ee0ffae2d8f400
24fce419f40e0bf9
1149f2dbc515f4c5
130c0910080212de
e84f33f8fca1dd0b
16e93a06390dfffe
f11a050506ffeb20
150e13ea14f60dfb
e123e81deeea2643
58f02fcb1c072afe
d633d40de6d321fd
e10eeaf1f826f4f7
0d06bbf7f5f3ed27
1022d31823fdd9e6
03f30dcff63408f2
f0e826fb1a1bf2fb
f92102d400e60237
3a024503033b02e8
190d9df90e1be727
140b0910080111dd
eb5033f6f9a1dd0c
15e83a04390bfefe
f11b060506feec21
3b08da2d5617f5da
200efcf8d6f4ef04
2ad034e9f3f8e8e6
ce0ecc21e201ed13
27d91cebfb1df820
f101e1f01c1718cd
f40932e42f1343de
012be8fcf4fe2635
e0f412161f12d4ea
cc28031d0f1ddf11
12071eea204aeff1
e90dca053b0e072c
faf31f50043506c6
e603f8d1ffd81b35
0ce6fcce332323f9
0cf40305eff3e31b
3b06dc2e5614f3da
200cfbf8d6f6ef05
29ce33e7f3f9e7e7
cf0fcd23e202ee14
183d08f3f90ed60f
d800dcede2c5f828
12f52dfa18420ae5
1c3707fb1315151c
0e0d3fec1e2caffe
060b19fd09baef26
2ae1e7ede20f2a10
020c17fbc908ecf2
f9d647f607e11df1
ec18fce0f0011b2e
15ce54123229e6c7
e339f1f8f02af1ed
d9f7161e041b22ea
010c0903f312202f
2a0910d02ffd1eee
c40cc40ceff1f33c
1a3c08f2f90ed610
d801dceee0c6fa28
12f42df81a4109e5
1e3607fb1315161b
0d0c3ef8cc29eff6
321cff00ecf51036
f3de0f2e093b3508
fd22e2ebece201f3
14bf15060ae821c9
1cc8ff420222dc10
1be00b01252a03e6
f529bdf3f8071202
13cc1d03fc0f0ce2
1207fefcc5bbdf10
4cdd01f019f5d5db
05e90904e1df162e
3df3f2b729fff6ce
e0f5f1d909040321
0bda291a3cf1d422
c9eec617fff6180d
0e0c3ef6ce2aeef6
321aff00ecf51235
f2de102e0b3a3506
fe22e1ecebe300f3
1b193bff141d07f9
fdf4d901ee18073e
03f027fd052017e5
06ffe310c2ea1a1a
22da1a0a2d4de2c4
182024260237e3e4
23f40d15eefffa12
c3f1eb38f6d83b1a
e9c122f00e2ff4eb
dc1e1202dcaa0518
2ce5270f430f04fa
c2e6cc101edb0b05
eedafc0a02040cad
1722ed14f91218fb
f6ea253305d5260b
02220ff1e72eeb2f
1c183bfd151d06f9
fcf5d902ef18093e
02f027fb062016e4
06ffe311c1ec1a19
edd535dc0205e5ea
f2dcd20bedee11f6
e709fff0072a3bf5
fdddf2ed12fcd427
d0cf1b1b40e21006
a940f22cc7200312
030106edebfaefec
c70b0cdff2f11a21
f6fd0df922f90ee0
e50d1711f6e90916
ebe125e61a3bb202
b22dcb1de7ebf311
269efe2a0d0e0ff5
130dbb22fdf50b11
22ec20020f0ff0b6
10e3fdcde0e0191c
ecd634da0205e5eb
f1dcd20dedee11f5
e80afff0092a3af2
fcddf1ee12fbd528
06fc1e0a1512ecf5
dd1015e603031709
2df93d152614d205
14f4cf1ffd23ed1a
290f3ad60c1300db
cf0412fbdefcf50e
02d7e0f944f7e2e3
cbfee103f3c81808
fff828f70d3ed9de
e210f9e80cf71d07
25cf390d46e91696
ea26f4140fe4da0c
d9e7f8c2e6fe0a08
0225d3c6f3e7092c
c0f836cd05f32eef
1b3d2a0ecaf20af1
05fc1f091611ecf6
de1114e503021708
2df73e132713d207
14f3d020fe23ee1b
02d01812ee231518
cbe6ff0214011e50
fddebb2709ebfffb
1e36f6d1b10afdeb
29d8080de60ed4d1
f3ffd615d8e1e111
1d251b33f913d3e6
fc14f30d03def515
10d020d239fdf206
f31de90de1311938
24d203ea060dfae9
19f6c8220222fb34
f60632f43c340103
ddd4d235ecd9e31e
06cd2dee1c29feef
1a34fb25d70725ff
00d01911f0241617
cae8ff021400214f
fcdebc2908ebfffb
2035f4d1b10dfcec
0adb530df71719c7
fc15d0ebedfef323
09031f1b0c2afae9
f444db12bd1f0b20
f8effe004726e1fd
d804df3ec7f2f1fd
f816f70b341ae6ce
dd3b071921ff00fc
01c90aee343cd203
fc0e001dddd21326
11da23fd0ac222dd
f72daa02fe283ff1
0ef931dade27f1da
eafd19d7e314ef1d
e9feec05f023f2f7
00de24280b22f5f4
09db540af81817c6
fd15cfededfff523
0a03201a0e2af9ea
f744dc13be210c20
221215f51834ddfa
e90be8040aeb2e25
efea2fe557c1e0cb
c4f10a00f3ff320d
02caf4dc2cf728de
f80ce41a02081fec
f6f417202b1427dd
d719df0adfcd0a18
f80a0ee10519f80d
0907f527fc04d2ec
daca319b0d04da07
f32bf8eff726f328
0dc51531f23323d1
0317f6d2dcc0060f
06f415eb210cd9b2
fb14ece7073b0ef4
231115f41a33ddfb
e90ce80509ea2f23
eeea2ee354bedecd
c3f30a00f300330c
0d130a23f20703cf
062e9fe5eaf206cf
fa0606d5fcf3f4a5
f41fbb0dcb160817
ecb5e30e1cf5d1fa
e5400508e70a00fd
19d62ffcfb2320c3
d2dfd210ecfe11e1
dae9e8f228290010
0831eb4de0cd13ec
00f514ec1d1ae8ee
f1d6140bf801f512
2ff718cee205dfd0
f7362901e30e2843
ec032a213ff406e8
f612de02e9fbfd0b
0d120b23f20701cf
072e9ee9eaf304cf
fa0604d4fbf3f0a5
f520bb0fcc180917
fea62313203defd6
c9fced00f2ff2143
cac414d7e21303f3
12210f52ec2cfc13
1f12d80b1d1c001b
002ef632ed181e0b
e6001709022121f9
020bd5f4d70d03f9
18e440211af6a7ce
f4dff00fec0909ea
1be3e8051d17f921
d910df18f4d9210c
0c125df50bece0c9
eb192022dd11fa02
d0f422f828f618d9
ef2df5f8e8e5f23f
faa62312223bedd7
c9feed01f2ff2342
c8c613d6e31403f3
13201252ee2cfc13
18e9fafded3313dd
fa42031ce81cf01c
05fc2ef61c0af8d3
1523f40de60d0449
21e9180e58151404
e1f4cdcb3c27faf9
0fe01af00aabbb15
0411e72ed9f34517
26c61ffb181beef3
0130db09d8e5f6f9
dc0034f03f0af7e0
fa0a0b12feefe730
1cf41aeb0d02bce8
22052222dfb1dbf6
090516ee260ed6e1
210a150c14281ee7
17e9fafdef3412dc
fc43041ce91df11c
05fc2df41c09f7d3
1622f50ee60e0649
0ebbfad80434011a
2509183403115005
1e071338f9f309b2
fa3aecf907fc283a
f7cd09eff8fdfadb
0916db0ed0ef05f3
190f1d010b1f19cf
1113d5f1bb050ef0
15b420d5330ababe
d4101106c7e9043d
e5e813f621bafdee
f8f6e73cfbff17e5
18ee11d61af61a0a
d1fdd8d2dbf208ed
d7e00ffbe40e0f07
1de4f425d3001410
0cbbf9d80634011a
25081a3304115002
1f061638f8f306b2
fc3aebfa07fc2a39
06e2f1c1181b03ef
1925c132af1626e8
2ddb0df31e01fef2
dd091aff2109e102
05b7f12122feff0a
f51eea0e071f311d
28141cc71b0cd1db
0fec0346eeebf541
0f050de603f5f9e1
2e46e11302c81f21
d1efdef51ffa0ef1
0cfecbf3dafc070f
dce60f2e37f7faea
fa3dcf29ed031323
1b26fc0e0132ea2a
eb1ab9d6f12e2c13
05e2efc2191a02ef
1a25c335b01925e7
2cd90cf21e00fdf2
dd0a1afe2207e103
41c20904191405fb
e8132d54f00f4c17
e1c82c0c0ee7dfec
0604c11df21eedf2
da1128f10a0bfde7
dd17f8f300e3fb16
0f0dfa1116e50f23
f9d61723eb28ee37
1bd40fef2c23e804
302104de0c0510ff
e8e6ffe207fbfdff
08fff427de01f536
e90026f12f06f3ca
fb30e1061d042100
12a4401151fac6ca
05ff0037d8bb2aef
3fc00a041a1305fa
e9143052f00f4d14
dfc92c0a0de7deee
0704c21ff31eecf3
fdc2ece9dce0df06
04ede7f91cf6e9ef
cacb22f228fdfaee
f326db0edf063d0e
f8d65d04f1250ff2
dc12dff5f51b12d8
051e50e62906fcfe
ec0b3314e0f5f93b
0300fdd557f1d1e8
f62e0d260b0c1ffd
e70915ee06d507ec
1b21f51bc3042f16
14fe01202c0704e5
eaf2fe0b27e34d4a
e9d3fae054241aec
f6390c1ce7040105
fac2eceadae2df07
03ede7fa1cf5e8f0
c8cd21f028fcfaee
f426dc0fdf073e0c
f8f6250a0a12190a
020017cdf621e3fc
bddef5c21bf6f1eb
ea2301e0c20a2111
1cdc20e611fe0002
d007d237f92118ec
fbdef6db3a1ceeaa
eef6e50407f73103
d488faedec04e318
d715fbfcd7f2f70c
1ce232dd2714ebbd
3a29f54db1ed2aff
05ee2aea140fe10d
1ced1409e50e372e
00f80e14ead801e2
01e1e8180d08000b
f8f626080a111909
020015ccf721e3fd
bce0f3c31af5f0ec
eb24ffe0c20d220f
31fd240825f0d01e
f60ad02dcffb1503
fbed02ebf21906e3
e7eded53f5f805f9
fde00d28f126d2e5
0402f90beff0eb0e
03e91cec0dddf7e1
167fe041e10f0808
f1ecf8380d1af1d9
eef90b181df6080a
cdd6f7f735f50f1c
4b09191f12190eee
f50b22ce2ee5d2d1
eb01e815dc223a18
3bffedfa500bdce7
2a4bddeeeb17f920
31fb240725efd120
f60ad12fcffd1502
fbed01ebf31a05e3
e7eef053f5f804f8
dffc1bf5090ed7c0
c82cf71fc30637fd
e0fbe9e0200ce3ee
d916101023101e0d
ebe4e91e03ebe7ef
ce34004ac916f9d9
090d1af81f0822fd
271f0224d0e4f601
ddc1fabf090fcc00
e72bfd1813400526
c9def4fb0b00d3e1
f4d8e834d0dafc42
0bbb4af91cfeeaef
3500f4d5e92d19f3
fb0752f808f8fb15
f4f9efefeff8fbff
dffd1bf40a0dd4c2
ca2ef81fc40837fb
e0fce8e1200be3ef
da18110f230f1f0c
15f5fdf04f26de1d
2a1cf710f003f634
e1f82fd303e3ecd4
32cdbc28e2f61807
1a072dfc01e7ce0c
f8310928d0f81bef
e5d2eebefd03eeff
0cebcad60c32f90a
07e1c7211b2801cc
1038fd22e23c0a20
1904e000e803d809
f62b1a1c0718ff14
e7d4eec61606c41b
fa05ea10d2fb0d1b
f9ac49ed1ae7de02
e803f1ebd5e8e71b
15f4fdf15023df1e
2b1bf711f004f734
e1f92ed102e3ebd5
30cbbd2ae2f71806
20f0fce323f314ea
ef39e908ea0dff12
def4f5151dc1e808
2c130015caf22c18
eef4280425e01d1f
0226cee2d3e8f9ef
d60b14e70bf9d1cf
03f3fbda06fa3d09
f2bc06b20b2eedf8
050deb15e2fe4743
40ea14dedc000def
cf200b1feb301b0c
dff21ae915310111
382e09ee08060ae3
fce525a735e4f211
04e0382eff1b2e33
20eefbe322f214e9
f139e909eb0d0012
def6f5151bc0e809
2c120115c9f42d16
40f1d901000ff6e9
ed2cfc0827281538
ce125be81f20b2f7
2e06fa03f52910fa
18ef1ae71bf4fcc7
3808d60cf9e8e8f6
dbce1ac325dddefa
0e06df05cc0540f6
0ff005161f070804
e819e231ca181afd
1ecb1cff05f006b8
030405f6e70c0ace
07f5fee6f108ef00
18042247082841de
e0d5c0dd46171cf1
2421050ce6ff1716
3fefd902000ff5e9
ee2dfc0928261737
ce145ae5201fb1fa
2e04fb03f62a10f9
e5eaf4260a0dd5f6
440cfd2017ec302f
22d81adefc02eee2
c603e932dd0fec1d
f1da07dc0dbe10dd
d914fd362bf50105
edeaeffe50fef700
dd42d5fd2d01270d
fcd82ae24adfde0c
31f00523d4fc2cf4
c5e01fecedfa041b
d120fa0ad1f1340d
ce04f9cf34e9dedb
14f4f80bc805011f
ddf9f7eaf6c4da0b
fd0611ded9f2f5c2
e5ebf5260b0dd5f7
450afe2116eb322d
21d619ddfc02ede2
c605eb33dd10ed1d
eeef07cf06d7e1ed
0afbf105f1cc0800
19fee6f10de5cc02
3044fc1a150a27eb
03bf40c906f1f215
0ffa09ecf7fdf833
c0dc22152cfeffe6
defeb407d8e93524
edd8ddc229d321e2
01360ae4c5fa0817
2be7cbcb3e1eee22
1605c209ed081920
d1e41901f509d027
1cfcdb17f21efbf6
1606c9d909d9d3ee
02f11d2b053713ff
edef06cf05d7e0ee
0afaf105efcc0800
19fde6f10ce4cc04
3243fd1a160926e9
fbe90ff7f209e106
4f17f7edddfd13e5
f1e60fffeeccce05
f90ef101cb1d0012
f3e517fbd436f1fc
04f91714d9c82d4b
f70802ee06e80cf1
eb42fa04ff0218fe
120402bc3ad51203
3513fb5fd03621d9
0fee03bc20daeaf8
da3d2608f7db17e8
010b04d4f2cfe8ec
2c28ebebf1013001
dffe350b63f016ca
090318200c112a01
fae90ef6f20ae107
5014f6edddff12e5
f0e70fffeccdce07
fa0ff102cc1f0112
d8080bf3f70cedfc
1218fb0dde031c3c
111009e311edc4f8
244d19cef4f4170d
22d202232d11e301
f6030524e1472534
f71e1abb230cfc1f
1045fb3a03061f02
faedd5e2faf0e80c
0e1b1ee7ee1e2eeb
d4c1f8ac07dd2002
f20af50ce84ceae9
08f634030507d3fc
27d0be2eec170efe
06d3ffdc4f3de5f7
30f704111b15f80e
d80a0af3f70cedfc
1217fb0dde041e3b
120f08e310ecc4fa
264c18cdf4f5170d
2d38fbd81b0cfcff
cc38f749c4f61804
23f3fd0105ea04f6
0322f1efd8210ff8
14ee09e90002d9e3
2437121d310502be
f80136fa40c5c500
2f14fef8e9162bd9
e5fdb5c117c2f0e1
0a0df828f4371d41
ecfa22d5f806da24
2a26e303f1e9292c
f7fe1b0cf6070ff9
1309230dda1d1928
dbf3f3fc2413e30e
592ced2103f3f6f3
2f37f9d81b0bfcff
ce3afa49c4f81803
22f1fd0105ea04f6
0422f1f0d9220ef7
bd27271533e4ef0d
0c04101415192537
d6f8f92c2ae4b605
2701eb3608fbfa14
01dd00eff0cd15e3
080ee406e5f7e4f8
f8eafa09ffee250d
f71ef80eb80d061c
0ae4ebc60305bcce
d8f3e92ffdf14d0b
c50907e22409dc37
e8461c25dae1f1fa
e2db0beef7d90d1f
20ec0410fc2637d6
ddfef4c620f4cf04
dc5b071ff81d2112
be2a281432e2ef0d
0c03111316182636
d6f9fa2c29e2b708
2700ed3708fafb14
d9063ef01507f3f9
b101faf1d6122526
f3eb21ed34f4d21e
f42121fdc55234e2
f0e2f80a20ecc7f5
1503131f321b21c2
f0e42bc829ff03d4
e1101336e7fc0103
cd0338c4fef2f3da
35f20efe0418fe1c
e0feeb1a020ed407
f8351030251a0b1f
ebf7faf5171304f7
3306f7f3fbed0f02
0e0cdedf0cd7013d
38501949e4131400
d9083eed1506f3fa
b104f9f1d6142624
f2ec20ec33f2d320
f52121fcc85433e0
dce306e232e81adb
2718020ce3133bfd
12db2502e7ffc716
1b22055ae91d21df
1914d4e50c1809f9
01ee1f10f60508ea
e1e01b091af91afd
1521e23638fc00e6
f7c01ded2306ebec
fd40f5fff1d81ded
eae501f5eaafef17
09e62326d2f73e08
ae0cf401f5e415ca
e4e4d619f131120e
13ebd4e133bedc10
33e80afadd094f14
dae505e231e619db
2816030be3143bfb
11da2500e700c818
1c21095aea1e1fdd
f4fd0af3feced502
0a1fd542dd1e0b36
05e3fcec12f2fdc3
0def20f410d71b30
b7f2eaf4e6cced08
2745fe15fcfb4b2a
eaf7e6f1210df60e
e90409fcc23218bb
f9181bde0eee1f1e
17f2fc3ce9faecda
fecf1c13ffe5f1e3
2bf60a1dfaf64fc5
dbc202ee28f20a14
f9d1f9f6133e30de
13e1ebf122e9fdd7
1826124becf124ed
f4fd09f3fcced503
0b1ed744de1f0d35
04e3fbec12f1fbc3
0dee1ff30fd61c2f
a1d912f0e7f4c134
150e1000f2fc1ae1
efd1fffadc36e5fa
2b0a2137dd200447
dabbffe209d307ef
16f71c07e5150c06
cef900d12dc6d91c
da03fd0af313340b
dbf2fc032eeae8e5
fefd1afbe3ea19c9
260212d5cdbbfcf8
f219e51f1cfbfb07
fc3e1fe74104e221
01fdf437db2407d2
cdd8ecf72bd3d2e1
e41910080ffbf21a
a0dc11f0e6f5c336
160d1000f2fd19e0
eed2fffade38e5fb
2b082335df210647
0907e8ca0dfbff17
e819ee27f20e13ff
ebe6f9e5ee30022e
1b412d050f1d10f1
fbebeee216fbc122
16040f1bff0c0c10
f41319f726f3eeec
0e10f14503181ffa
06d4e2f7ebc3ea54
20fb11caf11ef43c
ece5ef022db7fb02
2cd81321ec1e25f3
e602f6150b07f9fa
0d1cfdf221027215
f8f1fdcd41d319e4
41f8a648d8f11d0e
0907e6cb0dfa0017
e91aef28f30f13fe
eae7f8e6f031032e
1d402d04101c10f1
0af326fce2ed1d18
2614f4fb05330ef2
14e30ab30e04ff23
14211436f6321f21
efd600d3d1f9fadd
fc0d3d09ff2e0de4
1d2822090c0ef3d2
4a0006f0c81a44f4
e80cd6ff0803e532
36f10319df1801d4
d8002700e8ebc0f9
fb11fc19e8e30735
b609f4f63de3b909
1425290ffc550c10
1bea0dc333edf607
101d261ef3d812d6
0af326fbe1ee1e17
2713f4fc07320ef2
13e307b30e040023
15211636f8322020
e4e10ef62bf8004c
050a3015f90a1f0e
13f2b3c518c6ac15
e13fee44ed162e19
c0c21b0627ffdc21
2e210716d2e831e3
051d131efad802f7
150af004153ce6f5
e7f8bdeedefeefd9
38e4d4f7c40c071b
dee8f4e6ca05edf9
0be4202ff6211405
0801ec0217f9f30a
260ae942e30c1ef3
200ae604f7ef1410
38fad9210b2714fb
e3e20df52bf6034c
050a3114fa0a1f0c
12f1b1c816c5ad18
e440f044ee172f17
c3feebfe16d0dd21
f71c0c2cede44017
01220cd30f0ffc0b
2708d70bfb072b09
122506c556db2015
eb0d0b0ae21efcd5
0113f2e70de1f5f9
3c24f40b06e0f426
12bee1cbe108bf1e
2c33f1ecf71c03f6
ed1adddf0bd0f61b
0b1aea07f114fc15
01ec31f9f5f9eb09
31f2671d312218c1
f0f6da0a19ebe5f3
490fff0906463f19
c300ebff15cfde22
f81d0d2cece54115
03220ad30f0efc0b
2707d70dfc072b08
e23537b2f703f40c
0cf7e33fe33bf51e
dc080206fedee203
1d3c21f7220521dd
e2e30add1ed51201
f721fc26e0f9f709
edf4d10330ffe13a
f3fe2116100933ee
dacf05ed11f4e531
19023025ea0b4ef9
eafe28014ba1e502
45ef3f36112d0ccd
f9e601eb012bedf2
f91320f32717f20d
e40e05ffd8dafa06
fa0312e4def42531
e43634b1f703f50d
0bf6e540e53cf71f
dd090206fddee204
1f3b21f6220420dc
fa00f7cf06e8dd0a
ff1a0827ecfaeb2a
e8edfeb33b11de1c
e1f31633f6df2b03
bcf4e2fe03e9ed30
16db2917133e15f8
f4c105d8d1ddfc20
23f709ce0a111d1c
f7cde2d318d3cb01
291c072f162e23d8
eb340be522c823e5
481ffffdf6031527
0eb3011a12ddcf0f
2be227e712f1e5e1
fe220deff3deeb2c
04ebe6f7c70514e6
fa00f5cf05e8de0b
001a0a27ecfaed2b
e7eefbb33c0fdf1d
e1f41832f5e02b02
03fddfe011daf21e
e6eabd16230afcf1
fee4fdbcf2e8fa22
1aea29d9e036df0b
fc0cdef423e4b906
100633e316f838e3
2fe4def2f3cfdcfd
35e4cb17e51a1705
cbd926f30808f7ec
1c130730e252400e
e5f911e80e09d6fa
48242941071af7e5
dad9fbf9201306fd
ebf30ee0f21efbc1
f5eacae3fff9fbf5
58d9122313f81ae4
02fddee10fdaf31f
e5ebbe192309fbf1
fde4fbbcf1e9fb22
19e927d8e237e00c
befaf0fbe8f0c141
ef22111cc624f0c2
2bd537e8f906123d
fe19fa1f1d0d2428
db1606c601d30d12
e2071e0c143c15fc
0403e7e4e7e60bf6
180b1827f7fa16e6
c61b02f713cafcfa
29202cf8fafe2ae0
db35043bf1d6cd1b
19251835d2f82efb
b205d6f7151bfef7
0106ca1e24080a1e
fd0fd8f026bfdef9
32fd2709da0c0d16
befcf0fce8f1c343
f023121bc826eec3
29d336e6fa06143c
fe19fb1f1e0c2627
befbf4f243dfd1ec
1afb07f8c4121f01
edf6ebf928ec100d
18ee17270a1c2f1d
f5003ecdd2f1e524
2b286109114021f8
fad816f2f216292f
f20f15090729d7f2
d355d4e3fadedf05
041c290b0fe122e4
17e12bfd0beaf933
fa0916f7f5ea2d09
ebffdff3fae40f2a
37edd4fb291824ea
ede3f2b6efe0e512
20eb1a1acf2b1423
befef3f242dcd0ee
1afa07f8c5141f00
edf7ebfa28ea110c
18ed18260b1c301b
e0edddd7e80cf8fd
245b0729cd09e31e
db1cfef8fbe91a3b
3416ea08f1031308
f529c0a9c5f7fb29
ffd2370af60e19d7
0e41ed11f80fe722
1114ef1de41411cc
fdf0f9d101dac8da
1afefde8e4312b1c
e901fef3f2f7d6f9
042a2c01e83310df
cbdcfad8f0fef5f3
18e5e6111f0904cd
0ed9fd260fa9cef1
2be01d04e72400d9
dfefdbd9e90df8fd
275a0829cd0be41f
dc1efef9fae91c3a
3414ea09f1031307
90f815e91196d5ed
1dea2627f20811e7
032cf5eaefe309cc
cd261824032f06e2
30da17ecd3e3cd20
0dc6492ec81818ee
e106e60cf8020f13
fe26f007e100f6ea
d7def9fdf0fc0523
13fb11d6041704e9
c8efdbbd29fee9f5
08ea28210e0706d7
ff101d0009dcee2d
4cf713081d0916e1
efe619dbfaf7c710
250529df00031423
90fc14e80d96d4ee
1ce92825f20910e7
042cf5ebeee407cc
ce281923052f05e2
f2f50001f911350b
0205cd0b11fd21ca
0ef8eaf7f1acc3cf
270f24f00bfd25d6
baf00de310b822f7
17ef2310f83af8f5
e81ad5d816cbe2ef
2316f1ffc00d1bf5
f0f40d15deddf4e0
13ed3e28fce61403
f001ffdeecf2eb54
1ce15143f10210cb
fb2511cddaddf732
f12036f8070ce6da
ddecf716fe19b7fc
24fcff0ae41e1607
f1f50001f9113509
0204ce0d11fd1fc9
0ef8eaf8eeadc1d1
280d23ef0bfc24d4
cde923dc07d8f632
19d20c130636171e
f1061aebfdebce27
f11516e4ff06f7e1
1908bbeb1f13cf01
e5f70bece63e2010
fce4deba0cd60a46
3c181b140c0b48b8
a62ae91a0af2fdc2
201826fbfd4cfd01
b908d60308281609
3b14cb301927ecf4
0203e7f0f012021e
04f1092819143310
fe22dfeef7fc0618
f7120ffe10160be1
cceb22db06d8f833
18d20c130836181e
f10619ebfdecd029
f11615e3ff06f6e2
c2e007d455e7fbfa
14d8fbf20de122ff
23ffcb08f4d5e0f2
2cec571c1121f5f4
cff00de6e703090f
22fe2d26021803e6
d00915fee615ef2a
56fb2301c8610af2
f5f6ff00dde0322a
e10e2df024230f01
d012130affe80d0a
08d1eb0912190ed7
07e3f1ec00ebe805
040636441f0c2fff
01f9dbd70626f019
fafae4f2db374ed4
c1e205d454e4fbfa
13d7faf20ce122fe
23fdcb0af2d6dff4
2beb58191320f5f5
0e0b0514eadbcb2c
45e20a14ee43f7e1
d913f8e222d70415
100afa27e3072402
efd1f7f5d1f6ca14
2cffdf3a1245fcf7
efebc9d638f50129
fcdd2aeb1cf8e41f
b109e7e500f4c903
24e3fc0832090ce2
daf7d01a0d0bf50a
dfd4f219b5fc08e9
ffe2b404e9220c22
d60f17e72423eccd
fe0afee5ebeee5e4
450622081b4916f4
0f0a0614e8dccd2e
43e00a13f044f5e2
d915f7e220d60415
100afb27e3082401
fb11fcded3e4042c
2114ed29eff70212
e10993df0399ad2b
26fd0ae51bf813e2
e3ddefeafbdafcfc
0de9ed220d0cf405
e6dfd923b71011f8
180146d813301cf2
0206d6cff806e016
1c15f52b101bf909
f7efede711fee414
0418e502b21126e1
d615c8f30cf6fa32
07ff0d130929fefd
1a620f2011da0717
41d8f804fc04fad4
fc11fbdfd2e5052b
2212ef29eff80212
e20a92e3ff99af2e
26fc09e51af711e1
e70ffafa070c1100
571829292020e5a8
cee822d50df503f2
17fe1638fde513e8
fef7d4fe0e13ec1e
21f940ecdb140f0a
021a0000eadddf19
f214011507fbd401
244af320cddcff05
fd34381ffc3b1ef2
e021e4bc0af2de0d
380d0cf44629f8de
eb35e615eee2e80c
ed2ef9f6f42b29f8
05f3f60de6f2d42e
45b20506da3208ec
e80ffafa070c1100
58142b28211fe2a9
cdea20d30cf503f2
17fd1837fce512e8
17133ae9e9fcf711
1efe22dd12001906
c2f20301f0df0718
0b3d0aeb212912f2
090ae3dcdaf5dc05
21051836131f2bed
26f0e9fef9190d08
20cc2cec28f731d4
f231ec034ccff142
f7104721f02f05fe
d8f91a04f3fff4b3
34051c14d903f5c7
cd03d81203d5080d
10dc2e3be42af7d3
c309ed0edfd414f4
f8d00026190607b1
18123ae7e9fdf811
1efd21dc12ff1905
c1f40301eee00818
0d3d09eb222812f1
d8eb00e6dd031b1e
11eafa04eaf8f2ce
dc0006f200ce071c
18edf7eef80d02c5
da42cd0316ef0519
06ece8e41d0815f2
abdcc9d4c1ddf90a
f9f833303f2a06fb
2252d40f0dc2df10
faef1d02eee4f6b2
13d2e900efbae5e7
200d1e1ee81dedfc
ef19f61117c8c4fb
4208f61b421613d8
05f6ca0d2c15f6fe
1805102116e12212
d8edffe6dd041c1d
10e9fa04eaf9f0ce
dc0106f2fece081b
17ecf6eff90e00c5
06ecdb050d12f404
0a0c47291a181cf4
fa0907db27e5ee26
07d223df1b33e613
d0380bd7eec9f20f
2c2b16271bccfcd5
020cde143cebfe1a
2bfa27f11846f9e0
ded300e426dafe45
39ec461af31623c7
d7fee61af91af228
fedd0bed32231fd1
f20ef311e6f7ecd0
fd01010f1221d1fd
ee2c0cc8c7fdf2c0
fdefefe3140c0dc6
05ecdb060e11f504
0a0c49271b171cf3
fa0a06db26e4f027
05d222de1d32e713
0f1cf2d3ebeb071a
28ea24f0061201e7
f2edf20fd6f7e112
5a1d36e1e24d23fc
fe140ab30917fe1d
f8130ff33c1d2019
ddecfae44de7092f
2bdbee0dda1fdee1
bd26efe21111dc0a
27cd3c00130314ed
f2f7d45c07f9030f
f208fc1f1130e514
2009f4ebcceffd2a
1505f7f30d4114f1
f82ed3f4ce16f11c
f9f72d183308f1ca
101cf1d4eaec081a
27e823ef061100e7
f2eef310d5f8e213
5b1a35dfe54e23fb
