1f0d0c151702fffd
dafef10c0ee73cc5
25d92d0f30e4fcad
011ad60305db0844
24fd2507f007f5d5
270c3823e9de1421
e919100d0b1a0400
fc48f20cd2f5f927
0a042ef612dee4da
1914da25b91805ed
27202ce0f20ff4ff
d84628e10b2dfabc
ecb120e02ae1d6df
1af31930ca04ec12
f6f615fbf3040af6
ea2e0c0ae40f121e
100112b615e931f7
ed01c82fe9f90d04
16e4fce212d9eef8
f30bee0be6f700ee
00f3f2f321e601e8
3b21be0de51bf6f0
ccfa1c371571150a
0f1ee828f4da0f33
36def7de13d5ced2
0445dfe3bde4f664
45d62b130c41b5e3
1aedd315b90ef7da
10f305cd021fdfee
1210db16e50a0f08
d1cf10fbbed4f106
d1120c09f6ff1215
0bff12c118f71ee9
f216e6470b0bf01f
0fe5f2df26d6f6f5
17f4e334baeff9fb
edfa050c0a0a0afb
ece6c520d613f929
dc0209f41637ece0
fd00e7ee0cf2023d
2b13e3d7061f0718
ffd60ff5f503f335
05a001eee9e5f3f4
eb53df25f9e60c2e
f8d726013422b511
0d0ee108172c09ff
cdf71ddbf3e1e9ef
2f3609cbb8bf0706
0fdb06d910ecf5e5
b92602ecdbf81d0e
2bef00d630d8f615
25e5e72aa6fde9e8
0206240006f20407
e7e8d719e7100826
dcf905f8252ded02
0f19d028db12f24f
07d7062d35090cb9
de15e628d70c2024
0809e4edf733f4d1
08fa11ede10f1131
9fd137d916dbe605
e926ef0f330c000f
02faffe52617f81a
350a02262bf223f4
05be2fe13c01f9fa
0513ccd0f8e71253
53cf2214211de9f8
e415c5fedb00f8fc
efffe1bc0e1e0811
e4fd2402eb1b0de7
51e81c074cd9ffff
1420cd00e5060243
14d10b100e180ec1
e619cc2acff50e2e
15fdf9d7f12febc5
13f5fa2cf8f82345
ee0ffff33ee9f4d4
d911d60cdd2603fc
12b8f8fe14ec0602
12e0b4200fea12f3
17dc1e020c1c0bed
bc0bebf0e1e800c1
00a2f9b74ee6c3c5
2e4205fef913e406
0c1805cfe5121e02
df070b04fdde0608
ecd1f3d3f2310135
fdf2d7f5d7033c3b
2dd63fc32538e6c2
081de2d60309fa55
080604132411d2e5
1be9fe1c00fe2336
e4da0cf91fd9f6f4
d50fd11cdc2607f4
20d1eeff14e6eb10
2007db3e170efe0a
eb14f31229c20beb
edfbf104d714f007
35dd3b0e1326e4e6
bb372af2e0fbfc24
1f35140c032200e9
b32dce0acb022020
f5d522e705f721e5
e606ee13e2e1143f
e7f31cf0fe0eeff6
4931191c0cf1320f
f2e200df0ec7fbf4
fee4ffe1a7ce42d9
f0051dea0df70d18
f07dee1d0edb2e31
d9edfdec39f7ddbd
2312e7410422f224
f621151a1cb316ef
f51ee3fdea0eea06
2ff038121b04d5f6
0b3cf0f2e0290618
1e100509112e1ef6
47f7ee2bb9e2f834
3ae7fdcf2404defd
021f0c21fbb52e27
eac3ee1d3c18ddfd
e4d4ce15e223250e
041939ff012be805
bf4dcb1a11234803
19f9f6d12bca0be8
1ef2ee1c09ce0b1f
f5d201d021e32af7
0110daf321e5f6da
fe0709c50023d6cf
240ffeeae22e0c24
15be021925d332d7
013cf9dbed330532
1805eb141f2113f5
2919cc2bb6fcec23
37e205d12af2dcfd
042528e8e3d1f8fd
dfdef0f3d6d1e1f0
193ae0e7e70b072f
e0db2dec1d312cee
fa19ed120c0e1bff
11fceae242d61c17
18f4b041d9b5030c
f8f81bccfdfdefe7
0012f006d7f9eaf4
0ffc38fd17ffc0d4
0c64f40dd6ef36f8
0505fafcff01db0a
c018e216ffe9dc1a
be0a0be619c80fba
b51befe5d9001f53
0115e8250925d4f7
092431e6efd1fff9
d2e6f8e6eadaeef5
054ee4d0eb0cf41c
e4c839fe204829e5
170933eaf15bdf25
35d93ae13f15f01a
e924eae402dd151e
15d62a010549fcbb
1c1decdbb6ebf510
f2e8ebc1112619f7
2b19dbdeb8e5ebfd
400b09c420dac6db
1918ee45100f11f3
dc0923010807e6e5
ff234027db081edb
17e140ea0e00eed9
140bfaecee1b2851
ed2336f6e0ed10f6
cf19e9230a042d16
08e501d21ee51819
231e2dfc063fd91f
45bf22e22e12e310
f50bf6d2fcd51a0e
11d216fa083af3db
d308d1ecd5cb042e
d7f6280312c4f8fe
181eff23ddff0a01
f6e7f0da35d31fce
f116d903bd0012cf
face32a809e8c4fa
f340151b19e8ffda
f216f0e52714e1d5
dcf7fe0531db1923
250418e3241aeced
4514d508d00b0441
13d3ff19f209f506
ff120cf6d5e438f0
243d02e221cb32cb
ea3de3f204f51203
dacc3709ee0f0ba5
dd02e4d6d8b8fd22
c8fb3afef0d2dafe
1f20fa17ec161b00
03e0e9dd3fc416de
071fdc12ebf8d8ec
08193ec04cdbc3ed
2e2ce501c9fff2e5
1ac0fb28070bd7d4
240eca2ac808110a
d9f335f7fdf6ced5
ae1701f0fede20eb
0b08fae523031cfd
e8eb160bf9ecfe29
11f9c904ec0f18db
1740bd0d0926ea2c
11f60a122c21181b
fe080b07cbd61e29
fd0d09ff14fedb9f
0236e32511e01701
17be02e4ddfbaa0b
0629f121fef0cbe0
08023ccb51f1bdf0
2724e308c10df4e1
28c4f7241a18e1dd
1426ec00fc091008
3ce732070835dde0
e440261de121fb01
08e7120a42eff5d6
0adfe133ddf9001f
fcf34ecdfc07de07
e3f4e94accfcf6fe
e30326f20e24d1f2
ecf6dafed9190412
181bfaddcbefcccb
0f1ff0fbdd08f315
17cff9113603cae2
e84e0de8cb15061c
18dc45ec260107dc
3d0bcedefe0b0b39
eac1bcab0a1bf209
223ad6040cf60c0d
31f04316fa31cbe5
eb3a180be61a00ea
fff3080a4dd419e7
0df405f106d9f324
23fe24df1611f7f5
1920d5f122070f05
faedf8c940fe1619
f021e1f2d809280b
09e04ed6eeefbae9
e73ee3e320bd2120
15fffc0126f007e6
f1f2d92feed11828
bf17451538e9c0d9
fe390843b319e81b
eaf4e70dfafeceef
0c1f181e1adc1e0d
39cbd4bf0df502c4
f441d6e3e5c11d03
05cc173b20e115ff
06020af31ed2f017
17f926f41bfcf9fe
0e05c209060907eb
feec16b84309180a
ebd1ea26e607ea26
f8cf2ed422e3fed7
fe3313dbd2d02e15
dfd4f5fd2bccc9f3
f5330a0bf4f2d7fb
ebf40dedea1837e9
e027ce37c4fe2a00
27e6e427491afbd9
fafe0ce405c2250a
e418030339c5260f
f82e0e1dd804162b
39f71dec22ead018
3012f10108ef070f
0d1112efd912d5ca
dc1cb3041ccaeaf6
22dd6505efe7dbe9
f9dae817de07ff0d
e5c821c31ae5eed1
fa3d03dbe5d52424
eccbf4021cc6d00a
090cab02f6e02602
eecd2efbf2edbff2
2905f512d40bd322
4c00f62b1c05c5d9
0beafc2c1b08f913
19ecd0c40227e8e5
c6eee8f2e201f8ed
06c22f1019de05b7
0b0014f9b9111823
f7dd22b6fc03c1ff
ff0bccf4f42410dc
f5e7001cf10ceeb5
1d2b0217fcc8ef1d
aaf12e1d543ee405
db50df2dee0bf5da
daecf1fe430fe1fc
0afbbe09fce12803
dfc234f80602d4e2
2b00d90bbd0fcf3c
54fff31e1403dec8
0312b7ded5f8f118
39f720191e0ed7a4
e805f8fdd9f726fa
29e315bf3bfdf4f0
d212d5e5d10539c7
d9050d1a191f06d5
2f29fdf913ff045a
14e70c0de00eed0b
1a43e83c11d22b06
d0d631cd3f102db6
c5540a1c1e0f2e08
ca2c54f317db0d14
f01ada2e100307f1
1fe1f50c27f1dbe8
2f0f0724eb061b12
24e3df00214efb0c
010dbfd2d2eff21a
1fe313220ef3e2b3
f7f9f207c4f90be7
13ee08c347fb0002
b911e312e605011e
239af8d3240bf0fc
0508c0ff11e4eefe
fae321d316130519
142f1935eb375909
271043f60cbf01e8
f61001e4ea2020fe
fd0bda2af9dfeffd
3707c01eccecfe29
37e0dcf0eff01ad5
0224f9eaf9121922
e7e136d54406ec10
0f06c825ecd911f7
fb1004cf050c05d9
f6feccdde4b50112
dfe204f831f90fc2
ae1ef41ffb00100e
2fb808f24508f1f8
0501adfff5dfea00
dae92ad30a06ff33
f70e3334cccf0303
cdf2161239131de7
f33df80fe7fa1a28
3ee20ae5d1efdd95
dd28e526fc370501
e7ea581f03dcc50b
33311d1ffa07f9f0
fad944020ff70e11
f631cdfafbdef227
14120509dc23c7e9
fbddce19cdd82ff6
33f8fb09180f23f1
f71de02d15e82c13
03f611ed4efb0809
14eb1802d3ed15f2
16003adae6f711d9
09111f26daec0212
def12003481914d2
fe3c0e14e2ea0e14
29d910f9d400f9a1
ffe5f52a1dd8eb34
1b020aea53f6c608
d21ac80106e11e0a
1746100bf82a00c2
ef3af904cae7e721
f5c413c019030ce8
0935e8d7f8df221d
ff27fbc7141af1e4
ef16e6e6eb070520
47c60bf414e2ca13
3e11e62a11443013
fba03ffc1bfcf90b
0b110fec033b0c23
35e608f9161200fc
0d2cf2dacaf9e824
fee80ad035ec16ed
0acdee3f15ebce22
0c010af14209b9f0
e40ae40000e93a0b
fe5e1f0e041cfbcd
d700d1f0e109e414
0ddafbe622e40d0b
e41bc50b281c0034
fbe349da0c1305fe
f6f3ef1f04f22603
fae6480c0012f1bb
f423cbf4e8d5d71e
39be15b936180aee
0dd90008be1ee202
08c208ec23271000
fd1723f4021a5720
f1f9f6da0212d5f7
f210cccee72908d0
cbf9fbded50cf711
fc321e0fead74313
f500f9f34009e5a6
e8d8d7fcd9fee410
12d502e22ffb1cdf
e108c4043cf20033
08e74cdc170c0805
0cfdd70ff7faf903
f1d519f22023f7cf
e311da0dfeacff40
1dbb23eef5dcaee7
ed4727f3dc0a13fa
211f25e4fe10d8fc
f00e3120f3f4e41a
efd822df39c541d6
12f3203b0337d700
03f94b353114d3db
fc460cefbf161f31
c7011a0bf83ee82c
3328e132e2d62df2
01e42316200422cd
d003140ef4e7350a
3cec0fdf2d04eed0
f8fff213020ff008
fae00df92b15fedd
fffbe4110ea8f32c
2abf21daf9d6ba01
1d1ce713b9ea2b32
00f1291a0bf62303
000408d7d6f73dfe
18d6d80029003bef
09ed0a1bef1f0f2d
2ee432d8371cf2fe
173cfa4dd6eff417
261af6133afddfe1
1b1f2003130c1a3a
01b81f0dd40616bd
c40ce31ff0120d03
d0d1fdf81aead3ea
1a42df0ce8d2f3e2
1ffb46e0fa461909
d2e6c81cff0712fe
1ff918db110503fa
1527d701b8ee373e
0b061b29fdf30e03
ff0af2dbc4f150ee
23dddd0a241521f2
dee92f172307091d
19f13400f0fdfee7
2a5ae91bf1150011
10c7090240f50833
170ba33af007d521
f3dd47fb04fbecd7
0822f2fde8fb0620
eed5f6f00c06d000
bf1bf80fc5f10011
502adce8e7fcd115
2127dc4fccfff8ff
f20c0d16243000c1
fd12cf06f4ea390b
12dcd317273321d4
fb08d1fcbe2e191d
07d023092722e9e5
dcf3171a28f21d25
11f812ffedf009f0
2c49d40cff22f90a
0dd6fdf035050935
122cf10ed32bd11c
17d2ff2a21ffdae6
0f00de2ee42c0251
fece22041bcaea0b
2801af1a04f217e5
1db92403294dc2e8
070c6610fefc3a09
1c2323fcf6170ada
fbf1e5d0cbecff33
fdb32bee09221ec8
fd06f614fadce60c
2209dafe2200eff8
f516fcf4e9fc2120
311e49e60cf4ff17
fc2c151fddf92e20
08d02feb2401d80c
1f2ff70cda1ccc21
1fe5fb1f27f7e3ee
19e7ec1dd537e343
ebedfc0229bc000a
d0e6f444fdf10e2a
d5f0e3ee4bf2a5d5
ff4c002ed3d5f4fe
4ebf2f101ed7ebce
0ff8ed0e25ce2a02
e9d31e2b0b160517
05fc08d7eb0b001e
000202f632e91606
dd1cff0c02fbde5d
fa020b0b4c07f3da
2505e3fee213081a
01f00ef1e107161b
db270b1ff811ee0b
362d38ebdd2700ed
ed45cd16f4054a0e
22d54df9311ef900
fdeb052a11f01e16
d7f8eefc3feaa5df
e6350416dace07fb
2ac93d1d17cddac8
d92301fab8070815
24161d072c1425fe
19e2d601dde51b0a
e9b505051132d313
e107ce24f5100cf0
18c20cf80302deec
1315cefa1601ec19
dcf702ef1ebaf5e5
ce14f0e6e205ea52
fcf3f0be09f3c2f3
d944e619db0a0a2d
12c7e5cf162605ee
e20cf3e610c5e614
3ec90d332a1318eb
19f2d5f7cc133a27
e1f10bc02140fb0b
be2509fdb20e0412
251118eb2b081e00
35dcdb13d1ea201f
f09f0e050f28f027
f1051ef215391235
09d01af2082045d9
fe2fd10cb5ec2b09
13eeeac840d221db
1120f71abf0bf218
19e1053524c2dbff
023cee19f5ea34f8
daec29bd0430f7ed
d825e0fb09f30721
e3ef151ffa1907d8
19cef8f5e6ffe0d6
04de05eefb4607c3
f71ae63b1c0e12ef
ff0b2c04370916cc
e4feed15dbf41ed0
30111d0c1e0ccdcc
da101ae71926123e
0ce420051a204df3
092ae6f4ccca1713
04cfe9c935d532de
e92fb7e3f750edf9
1daa0bfaf727f61d
fb2e04f80cd83b08
1307180a1304deea
02c00127febb0205
d4cb2ff942f3ffdd
f5f8fb42ceebfd59
fee9fb08e0fef5f2
17e0f220033503ed
281024d10a09f6b9
fd07040cddcafc1e
f0c30f0c1b03e704
f100d717cc082236
1ae610f2062cd6d0
d705dfeddafad317
cfbbf6f6150eee31
f80fcfdfea5ad71b
22a1fd0f0a1fd113
f723ee03f9e52efc
0917f9fa17efe9f8
e51ddd14fefaed00
fa0548101f0b25b8
c209091805f1040f
e7d6f53e351721df
e03af0db1fe1e550
fa170ffc2124f2fe
0603ea0ee4e71d19
2fee04f01717d70a
fbf5053fde241917
08ed1dc92b241c08
fe43daec1a0b16e5
1fa538ef4ce8d8d4
1f03e80dd925f416
fef7befe2136be18
fefd130303d60117
0aee3edf2df8f5c2
d72ad30bf4f2000a
0b053e1420fe1aa9
c7f8f91205f50103
fae4fd25191724ee
10180805d603fa0b
cfc9ebfa0be2ec16
1ee80f0eeef01421
05e4dc06270703f2
fb31c14ab21a1b17
34024126232df2fe
2107e4180cbad5fe
f9e4edc70816f609
fc06c8e8f2d0512a
26e614f013d2f4f0
d528fbe4e41805e4
3a0d1afcefd912cf
fff5d2f8dae52b1b
3fe82ff40f0e0ef0
3250ffebcbfaf2fd
06c825f515eaacd6
0626ff13cbeef814
c6c004fb00dced07
28df1a1de8e00814
16cd01fa250e0df3
fc20e944c9f91bea
0bbff905af0e10e7
edeef7f5c848322a
2d14e8000e2817e7
0331d23ae11a441c
30f1fddb3f14e414
030efdee0bced808
edcf0ddd020c27ef
e615b5d9f4ed06fe
06022e162e2ddee6
f1f008d4c4091c02
08fc31fe1c06d0cd
1c30d65efef8fcf6
0118071310e31e19
f042f311d916e43f
e80e0bf1fb260abf
042cf62cddf91bd7
1da2e1fcb208fde1
cd020bf8cf383528
3300d4f71f2c03df
f118f60b0ddd3e0c
0be72bf5de02caf7
d62bdf0d0bf3c60f
0f08ffef0d08df00
fb321af5e901ffef
06e1fdf114060acc
340aff17cfbbf524
03b635f81bd00813
af211be6fcfc06f0
111424e94a1007cb
ec2ed51ed8df102f
ffe7fcdd030805d2
1dedf3fcf3cb411e
000411c03bd93c01
e9f9bafbaade3212
f9f5184e09e1dede
ee1c02f42ce22500
fbf425edf607c202
e027ee131504d401
0a07edf128ffdaf7
f4ebf80eeae2e8dd
c5de29c51a1514ec
0527fd37ddf0f738
080dfee0f90fdcc7
de0ccb18e708260e
f9d600d31ae91303
e90dd1101229f418
24bfdb1711f41746
1309e73be9051636
d1ceecf5e4f3ded0
e30ee90803e2eee3
14ef13013b1eecfd
f8fae8b9d321194f
16c74c004913f51e
f820deee13eb2c2d
231b22073e29bdce
fcf5f804ecf7f1f1
bfe126d6012109de
0639e929f5dfef23
0200f2d7ef26c9c9
2f3be700c4f20e39
41db29f8fc080835
0b15eb0bf5f24a32
deeb31d801e323f2
e64adff42eb10f1d
160bfef3f81712e7
f10be2e4f9ee291a
e1d40b2738eae7e5
f430ee2fc5fa2c05
13c9e9e01105dbfc
e1f8fbdec820f613
084f45f21e0310c6
1ff5dff601ed1cfa
d20221e137e90cc8
eeed2b04e2141832
46f616e002e9032b
1e44eb0bcae7052e
41df29170d10012e
f112ec1ff8e14018
c9e53adaf3ec1002
e727f433fce93128
0cef61c01ed41239
0a0cf00bc510fb08
41f7060a6adecf14
141be3d8d0ef0d36
0d140e160d1bf4eb
22ff1f13c705161e
33da23d8f01b30f6
f012e6e40106f631
e80243fbf71ae8d0
0317134127eaee04
06f4e0c531f3eb0d
d90abe13f3c33333
ceccee01ef240302
f503fcc4f6feee2e
21e3150e40f5f7f6
0a0cfc2b0ffb30fb
27ea59df12d42043
070cf601ca06d91b
45d2180f5ddaf5fc
16e2b0f1ece10324
19c10f2238d5e8e8
f838f000edc4f7fa
1eee31f91107f0dc
d111f11903e4021f
2bee4bf5c3e0d5f0
ff42bd0427d80109
f9032afa330d063b
11ea142006270009
00f6f8c10602ede5
020deb1d961bde31
f9fa00f42e22c8d1
0021230a1efe1add
33df4112fefc0cab
f2e2150cd1131a07
01e6e5b44d28fcd2
13cec3e6eee0f714
fdb30a0a45e5efe2
fb47e804e8d5f326
0cec16f81c0beee8
e5111f11e4ce292c
e304fc0000eedaf1
0228ed2613e71c18
0b244cc9481b02e0
e51ef3f1d3e43f01
43f6f1c913ef0fd8
f5dff714cf3ff449
e3cf3d0c2df6efd4
0330e80fe0ea171d
15f61115e7f918f8
ea46d740dddcec0b
f4d3451cf4e8f5eb
29e8fe240be4ec03
f624131a341803eb
ea06eeee0bfc35fb
f3d2120729f5ebe3
ea1d271ee8cd1020
fcff0314ffedf1ed
133df52a03d32c21
020f47cc3e1000e5
1204b9f2e020c2fd
ebd104e9da29de0c
3014f6f5ef07c71b
1002faf51dd310fb
100efdfaeff104ff
e9e51c00390ebafb
fb1f061bd8edfa24
23f412fde626eae6
f618bceee7fb1c1d
06e31ba63935f0cf
be00c712d8fe2d02
1e0f1df12a25edff
f1ff12f021fb0942
fddaed19ef090912
043002ecbae90bfb
31e0210515e7bb98
0a13cc04cd2fabee
f4c4f6ddc51de404
241ffb03c7f7bd27
1400faf623e4f1ed
d521da1c13101ff3
050219d9310bdaf9
0a42d9fed3211106
10dc03d51e1ef7bf
fb09e1f0dfbbf62b
e40404eaf3e11feb
170cdf1208d8fb43
0bd819baf3260f28
fe1409efe4c83736
fae5200b2219fdd8
f5fade21b70107f1
ebcdfb19382ae8f2
b53ad4f1d6e3d10a
36da27f6f7d7b80f
381df81f0c14061c
fb15d60f1ee8d2f6
da06db1e0ef80b12
0a0529cc2700e4fa
0650d7f4d41519fa
1dd8f0de210f04a7
acd4cb02283f20f6
d117e3051d1520dd
08c4eefceddef83f
e7b5fcf91009e7f4
fb05eca7e9e80d0b
1bcc0f0814171ccd
f709dd30d1251725
d1e92eaa0806ecff
f12eddf003e126e9
0b011cee15f4d20b
1214e41b0ce1162e
48ec1fce2348d4d4
2b07fd07f00a21e6
29dfebe439fa4de1
e12918e7dfd3eb1b
11d61efaee0026e5
bfe9c40a1b342202
ea12ecee0c0b0adf
00cdf7fc11dcf02b
d1ab0f00240ce00e
1519e93104ee46e9
3b1239ed1e10c1ae
edfa0beda6c4f5f5
330523e2f5eef926
f75dc1e6bfddf3f1
f61ee9e90c0bf6c8
16f9fcf1e5fc0706
edc1360afa38f9bb
e914e103baec0c1a
37c500e402f935d4
2f181df7f0fc0c00
0a021d082c0f03f6
e902f3d407e7df2c
dde402c80e010dda
450cdfeaec3c1721
12e835fd0bb9f0f1
1318de230fe151fc
3b092fe413f0b6c6
00040cf6b2ccfdf6
21f31ae8f2150128
0bfbce06f3fc2b14
40f4fa0839fd52df
a32c1e0df7f50f18
27c7320c2b15b9f0
00e6c41315f2ee28
1205fb482b06260a
1101c5eed61501d6
e1da4acef01b07e0
0b23020fdf14251d
02d9fccc07fce1f9
ce18e6fee2f4001e
fffe05e6fae008f1
34f51411fcd935fd
13f5f610ef0919eb
2a5ee119d6dc3436
2ffd2def2b37fc00
fdf8d808f1ff0c0b
3de106f41af845d0
991d1405f9fa2d19
36c536173b10cebd
3150f81ee4f9e1ec
fb002ad60ef011e7
0be6d300f5d81b15
21f922ff1a540313
fec8e610200b141d
0edf3adf180e19e6
c64feedf061939d9
13e614223afbebbf
e0120c1ced20e0eb
30c10509e71b00de
c3f2e40cca0c2728
ebda17ef1bddf6b7
0fcfea0cc1e50b1a
11d651dc0d3101b7
041805020b031f24
dbd1d4ec2306ea04
1a64f406d505e6d5
dd0123d612f317e1
0ae8e6ff08d80f15
31e525102842f40a
db2207f9d5fcdd2e
2fb529bf2f18e1d8
ca0609cbd70e1602
18f111002130e7c6
f2d8e40ed72f16f0
f60c34f65302f2b9
0603063af7144cf5
47ccebe6f335190a
fe0a0bf62ade0807
dcd62331eee5f306
fe21caebd8e2f031
0d3105fde525fd0d
2502ee03e4f22901
2fdc6302e53416fa
2432e72dcd1ae41b
efd2f70737f11601
d4240700e405f82f
34ab31b6171ee5cf
bff9eef1e5041420
1ef81209274301c8
0a1cdc15b8e20d49
09f31df1040d1bdb
cb30ec109402e31c
e2f1f4f6041c0cf6
0521e538f3f704f8
13d823174613f7e2
d614ea08fcfd460f
f2d722de13e5f112
1727c52a050bee33
0ff8b5222202151c
d605d6fc33db1c01
05fb1c0d4801f0f0
eaf4dfdd1f1a2a26
0b073aea1b45fafa
ef32c72ef3e11814
f719fff21fedbcee
2a23d803c3df2958
0eec07fe061318cd
c234eb0d9c04c823
eedefbf6fa1013f5
07ef0404f7f12736
3d09f9f40af8dec5
f914f70ef01fd805
ffdb57f3fa2c0816
ce0cfa00f206f3dd
02cd3f1d53f9f4cd
17e6aa0cd3fc3d28
d9d040c93a0d08fa
031cbd0818d6d213
2bf6dfe3fe0ebc0f
27201a01f1f2fb3b
28e506e60d04ee2b
fa2efcf7cfe33909
15fc07f135052fd2
e0711be30e16f638
e116fd0c0f22eaf1
1aefeef8f8f81b29
43fdfaf606f1ede7
e9fe0409f023cb08
15f54fee0c2a0b0e
f8fd16c20ddc2f14
f1f923204704eedd
24270cf219eff40d
16e715d520e5dfa3
c206db15fe040421
16ef13141ee7fbfe
ff18f226de18f935
19f76300c30c24e6
d51bf718d7dadb04
29993d2414ddeb19
f7062108d6f604f2
f1f4fedc190de1bd
3604d331eaf6ed16
290dfd0a2f2513ed
f4f0e210caf220fc
098ffce604fdefff
f01513ce0ce32711
01f73c274ffee2d7
1d2b1fea16fdf300
21dc16d50edcc2a4
00330f04cd00ec7c
fef5f02d110c19e6
1441f00ef7dc18fd
25f9f8f6e71200ff
f0f6bc08c7e8da23
ffe619fe4404fbf8
d622f1f8f4e60d2d
15c830fdfd21ee14
3407fed91603183b
28e4e9ea2922f612
bbd7b33b06fcfbed
dc092ed025f9f1f7
c6fbdf03e61b1d04
3cce061308fbec23
fd1a002bec3d1a19
c8ed05cafb2417e0
e83102fbe40be771
00f0f431280d05e8
183bdef30efa1e10
1a00f6edf009f710
de41d21c23e805fc
08f40413df0ce40e
d0350029d5d22801
19c1ffde58111ec3
0d3a9cf1fdeff7fb
20000bfa3b0c0fe3
19eb0602db032e05
fe0e01f6213c3bca
fef9f5131ce72d1c
ea1e29dc1aef0dd7
cc1af0f802ee3136
ed03393ffcc8f7e5
eb3deef7d512fbff
06d1e6f3f32d0f21
1c0704da1f12ef1d
00eb5cef1822e4da
e32ad0221fe80607
08fd0118e519ef19
cf470520d3e22907
12e1ebf151032fe2
ede6cf2ff00d1820
3f010c2a08384603
1916da36f2e81409
f2c91d02460cd3e2
0ef2de2de9e70944
0ce00dda1c06210d
ebd5f7f109d917f4
f8db26c42b18dedb
e55bcee904f103fc
f4b4f40008d62300
0e2aecd7f3d60afa
010cdf041bdeb0f3
ead221ea14010007
f3232deb54d415c9
d006e4dfdce30b46
fba5faee0b1e0ce9
ecebdf38e9190737
3d0e0c34ea3732f3
0d20c32cf7e714ff
e5cb131d4711c7d5
1d260a0de50c1816
fe1748e5c9e6f1c6
ad25f109ead90014
5f0138db07e5d3f2
f50bebf423023419
f2e146ce2e1f220f
02110ff1e2f32c25
1df5381af613ee0b
d007f8e3031afff9
10c9ee00fecdfeed
d733f50ee0d72819
edce05f012f70bd1
3bfbe002e0e9d014
f0eceafd3a0f0f26
092cc3fbe2cc3a31
fede12dc3be9e4e7
0c18fd20e0e4201e
f92b33ecc5f515ce
a928020cead1d915
59fc25d60aeedff9
bdbf250318ef1f1d
e8e2e1e93ae1f72c
d040cb0afbd6e9ed
eeeb2be743fbe5c9
eb10b915d4f41723
ecc40cef130700e6
dada30263ee8db41
14c911161c2532b9
111cd7f8f31c0b00
f80d0eea2307f505
0d19eeeaccf2fbf8
28fb4e08131006c6
0000f2e2f0d4ff01
f60126062e0ce004
f0f5eb2deb063d19
2bb90beb0620e900
c2ba27081cd51b2f
dadfc70026e7eb20
d14bd1f8f7d300e4
ffdf12dc33f7f7d0
f312e70ad8ff082d
f7eb34de2138ddbf
fa01d410bef420f4
fd16283af9ef10f2
f12ce5d0cdb8ddf4
26f517ff1c0ff3e6
e6590eeb06102a20
06fee410f5edf3bc
dd27ea19eebd1e2b
200850f0f1000822
12f3d435efe523db
0ade37f40b3803b7
fcfdef36f1061318
0b02fce30bdefcff
e327c918ec07c2fe
d5c6d2f00b10f1e1
e8fdeff5c6f60320
fdf33bea30240cc3
fb17bcf1c8d722ef
fb373a49def202cc
011e1c1b25f82a1d
2601f7ddfd17c310
ddea1514e0f9dce2
f7b63c00f42632bf
b030d7efe8ba07f8
0006010e1cec04b8
ec2dc305d4f20125
deac0600eae90dda
f3eae302e5efef0a
0ff92ef922f244d8
d5f70912e8f01305
c41249eb1814d6e9
fd0ec9fddf2e28d7
30ca262b1b1dde11
1c15f10bd305e137
f703dfe9e5ffdcde
0129f61c2ced2df7
23070cdf1011cc0f
dbe8ff04d5ff0207
fab5270c12072fb2
12289acec3d7fb09
f9d50ff8e001f5f7
0207dcffbf0023cb
2e0aebf31afe2fcf
0006eaf30ae3092b
3fe508fa39e1de0a
c8cfe71ccadbff32
ee01d60812150db9
d82bf4dc0809e617
fbaa06ff07160bdf
f626064bf1243205
091af5c92a13d611
ed1ed20e06b7e708
f1052be22d4210eb
f005dbe024200137
f5d105c614fcdefe
131fabb7c6d2f5ff
05c30ffed7fff9d5
f5f0e207befa12f5
3016e6d60df736ce
07ffdcdfffdaff04
00214dc3dae807bf
de08d4fef419d334
3abd1ee2f1f7ef03
0213fed715f7f81c
0af700e8174b1512
094dbb18d9f82b22
06ea1ed659f5f534
e54a1a15e3c8f213
33d320290c0c06d4
f8331527ebfc3aff
fd3610dd0e18f5c1
f620fe3eeacd1649
0608ff33f6ecef11
0cf3e8eda8002334
16eb0f1335f50e1e
f127d9e905e206fd
081d49cbcae904ba
ef1fd600dd09da3e
26d425ee0edf02f1
020dbeffc3220231
e6f810fd19ffff04
f630ed210b0dec1d
e8e6bce44ce8d1b9
ea18ccf3d8e81301
1dd31712f5db0de5
e8f5fa18e5fbe910
3219edee00270c28
0e13e9ffe9cc14d8
e114050839012cdb
091ffdedf8d5ff71
21d53ee21c3df1e7
d9fbeafff1b51636
0ad81de0e8d9e1fe
fa0f02fed4f50cff
20df1bf904fae5ef
0cf1b703c706e545
fbf8f4131ce9f413
ed47f5001117d70f
d9e8b1d532e6d1c2
d20beaf111f307ff
24bffe1b22f627cc
ee22fe230d254233
f6f4f30611f8fd14
2215b8ef04e8fb22
0fedfc200503e1fa
e920da0bdff22ff2
fb080eef24f528c4
f6e20723fb9d2526
ec1221f5fa03f2ba
cf2ae6fc130ac324
0dc71e022334faf9
ee32f41300fb1a01
12cd2feffb130def
fdee051092324f19
06f359f52a0a1107
c1f8e5f60a0cfe19
2fc51a2241f92ad3
d01d0b221732502c
fa07f50a1ffcfc1c
0010d92006305609
fd1c25183c1c2202
c8260116c6e8de07
2b0ef3fb061109e7
f73d0a09f6eee446
07f3e70436f729f4
f70bfe1cd6e8ea18
89ed04fd0ae2f8ba
fd10a515e4c61bf0
2dd822161912f805
22210de6e008d51c
08052f1e0037c3e1
0beafafff405de26
1f0e2317fb070aeb
ee51e5fae3e236fc
23ef2cdae217e9da
e728f203012d4703
f833240a422d1101
cf1d0518d3e9e905
2c01f3fb0e1207e8
b047bd02f11be51c
31f2c3cd37dff1d0
e3e80e14e8e2191a
30c33edb191fedbe
09ddc904d0ce0012
0fe92b02ee26e408
cb1aec0fd30ff03a
1af10dfceeeed4af
fa0e062211d9122d
0eec010f2020c3df
310d0816e3fedd1d
06255bf2ee28c003
f00bfdd9d8fd14da
0afa04f70c0101de
1121d2d2daeebff5
edc80fe9f4020511
b331b9fbfa2af709
31ffbdd635d5fecc
e101140dfc031001
34c440fc1e19ffc7
cefef212d90d1c02
2ef4edda0823fc08
a4fa22e10b2eb3dc
121313ef3d2210d0
e23bdc0cfffa28ff
f5ea16d820100dda
1ef11dfdd3d8110f
f8dd0dcf1bf51602
e435e0fae7030d52
06fb20e70cd9e6d8
cb24d83430131b3a
10eb54131f391a10
2007ebcd00e42ced
2ef4f91b201ce5ee
04fc152201fe1f24
ebf21f3118501fd3
d8f1ec18fe110d09
25ecf3e513200706
aded08d80c33a9c9
0a0a17db302a00b7
f81909d9e825ec28
31f129e70e0fc9c5
df290105db0efc36
2602e0f82c2614d6
e93cd90ed7ea4f46
2ef314e0ff10ea06
e141ab040aef08f5
ea27250a15e4eae2
f1132ce5e3f6f3f8
1c24150ffb271411
e034fbe21104e31c
fcde2225110b0903
e0f70614c9f70ced
aca605c0f0f0ffef
020bbd24dfe01719
f00107e03d3a1f10
0321f8c7e102f91d
28e63eef0c08c2cd
e322faf9f0f50d25
1317cbfb231f03e3
d421d4290a04223a
371cfc2421122119
e415d41e12e30f32
d9f9fcd41921e129
23eae907cbb33311
11f527f4461e19d2
f34016eee0eeb3e4
38d11309053fe9e1
f92aec1612fbeaed
0bef35232cc50aea
ef15dad536243b2b
33d6f90affeee2cb
e90adc1cf11b0928
01dbfacd132b1eea
ef0f0a11f2f8240f
c60f0c152c0603ca
d71ebf33f8fc1a43
4102ff02240d2c0e
0316d9000ff2f12f
def1f5d20e13f514
280e14f8bcddf4fa
fbe52108eb16fce8
2849e9f5eee323ff
dcf223c109f5eed3
eb2106f019ee1a46
240309e2dd0e3b0f
23fff0f5c52d1dfd
35d3030e30fb1dfc
0ff8f321f4e7f663
361938011f09daef
cb34b90cd9020f0f
46302cc8f73e0f0d
273a2a1719c21aec
f9e112310be315d0
ce12d10ff63aeffc
0fde1bf90011e9b0
2101f7ecb9ef0100
fede2b151e10fcd3
2944daece4d644f6
dcfe2aca21fff1dd
af42e9160c01ff1f
3714e50fff2ce7cd
f01c0216d8f5c42e
f1f11a1a16f004fb
e105e912a90ce0eb
3630271b172c41e3
f41bda15fc06fc4f
0fe9d40b19f319fd
fa48eff9defaee0d
e2d465f405ccefcf
f512222fd9e31f00
f0c00e0a2c0eb6f2
f5bf0407fdea2c17
0ae7412a025aedeb
042b022517d0f4d7
fcfa39d81e0edce0
b93edc0c1707f921
3012eb00ed29f0d6
0718060ce1fbc31c
f8fb100214f1ebf3
d302ffecdefc2029
5b2d0625571923d3
e40bfd39ede10d28
e6e20c0729e3fa21
030ad80e2bdaf541
2fcc42e2f2f0f6c6
def6e9d4f7e91812
e0b60f18e32affe0
f6f3fce7b0c10efe
12e8fc0bfb15fa03
162906e30018022d
e4c70ef91a1418bd
17ebed36f4271203
15d136e8d52cf4e0
15eb24face10fb06
15c936c314102820
c7f708dbcced211f
531d091c451515b6
fc0af22f07ea0a1e
d9ee080228dd0417
1511010e01e41c00
37e603021c01f61f
dffa16f6f529f0e5
30f40d04381a07fe
eb37cff916f02510
03ed1301606ff3ac
e921c1eef4f6e006
d0cefe003d1736e1
fc21eefb0ee22503
5824531500f731c3
fa1acbdcdee3f734
ede7caf40dd3dec9
f00ed4110dfdf421
fbde04d116093b0d
f600001ee4df04ee
03d1152ef7efe4f7
0cf9f60e05ff40f9
3cf10beb320e0113
dcdf14f80902fff1
33f609ed382007ee
0037eb34cc01d979
050cfdfcce0ff8ee
faf405f0c8dffa1f
19f52ae0f40fe7b9
f2fa0f1be624d236
32ec4b271f0eee14
3419fb18fcfc02fa
1afc0b02edf9ed32
e11818f3fbec17eb
efce16e00ce7fcfd
f62ccff194d4150c
f9c62c0001270ef8
cc28ea221f110014
ee1d611bf920f1d8
e7e2d205edf9fe17
43fae6025233eaf6
1b3cf831dcf8d362
0712f30ec80df5f0
06dffddfd5ef0620
10082df7f104f6cc
340dcfe802cff5ff
1923230bde0f15e9
d00bd622d71444dd
1b0b1fd900ff14d0
0cf8eafde2f91a15
1bbf0f0a3406001a
d616f0090407f92a
1de92bfdf217fc18
ef04dfe010dc47ff
28d1efec0403d0ff
2202dff2cbd8c1f6
150d01ea073206cf
fe00dc0adcf8fd3c
f0f00c2149fd0f0e
0731f02bed07081a
0c9005f923331f8d
1cebe6d8f6b7fe0b
24203003e20e1edf
d200e928d8fe3fe8
2b0e1de1221428d5
e018fb100b2d401c
03193bf707f902ee
220ceb08dbc4d93e
00e60e0b1e26fcf9
c0f51d1539061300
e6ec312b0d2af91a
f4070716dcf310f9
e0bb5db62c10fce9
d4380c2ceb1b1e16
26d9d1e21ddafbcb
ee08ec0ab2b7f006
10f345eafa01ed30
ff04fedc20ddda4b
44d0fb392b0b01d9
e936f2f40de90f2c
033e2d2905fd00f3
ee0de71ef733411d
f4193be304dc01e9
24fcd012d9dad94b
0ffd211525240502
f5de0dedd90a1509
09d03dd9d9f5e6c7
1f1e121903f4d937
2d012e02f3f4da34
0a4ddd36b5b70a1d
ff08ecec2c09f7dd
13ecf824e1edf72e
38fe0508fdf6ede7
e3ede8edd4edf524
39eff012001fd710
0617e70316dfe913
d3cb4c48553438f9
22141301d1db1a0b
27d14e0830f3da03
cf37ded01656000c
3fe40c1e162005da
e5dc20e0cc081410
05ce29bfef0d09d9
231d251c1005eb3b
23092c160b01f21c
0f1cc6ed2a2b2c3c
ea1f27d910f707d3
112902e1e1ee1631
0ee44f2b243208f8
fa058c03e11e0e33
37c32cd8181706e6
fd21161cdbc93710
4004fe2d0cf80a08
ff6006f807ebfb0e
1b1dffb524260636
19dbdde8f0fffc06
f6eef419ce0ff8ca
ef0cd606f1cae90a
2fc2e9091f020911
cb0a0d1af32a2705
f2fa14fa2a3dffca
1909daf02d34232e
faee1de00bf506e4
083eedd2ddef112c
f5fe5a27192dfef3
f215e7d7d1e6ee28
25ef39f6d9210dee
0af20329e7e51314
310211f8d32c37fc
2650fd36bcf61c45
37fe2dff1112ded8
c9f5e0faf8dcfcdf
d2e24d2923e126f0
dc17c8d600c0f81b
20f20deb20c7bdd6
101704edced3190e
21e3f0cb28f40c0c
13062bf213f5e7ef
1ddfd51009fcf7dc
fe0bf620def44716
ece23efdf40c03e1
f320e2d3cdd3f22a
2df81500f42a21f0
0709f93dfce11017
22fb0bf5ef2141eb
edfde10b2726ee69
e4000e39092a0e00
e03604d015fa1c0b
18e6de03291a15e9
f027c2f4e3e20bf5
ecf825d9291d03ff
f621edf0f5441e19
28be51d7170929f4
f653f8fb0af5313f
ee0a2ed4390212c5
d308f02cbd08f5ff
07dd32092e27d0be
dfe8f905efe125dc
f43f1c24f11e20fc
e2060834f7d7ec21
16d301041222e8f9
e7f7e5e6301de767
e9f92036112710e9
eb1c06c210f00f0e
0eebea18221b0ed6
e029b5f3faf91726
2314f201f0f900e4
cc0cec04d02611fd
10d5170d133711fd
d50df802eafcce1e
18e53dd6e207dac7
04f61e1ff9e00f10
101d0d1908eb17e6
313a14f0f60c2e34
46c72b4202f4e5f7
0e30efddd5dc0924
d90b19d84efef30f
03f9eb0de5a0ee04
e1d42340fd0a21f5
fa25de2cd7c03511
4e261c01072117fa
ec24ccdfe5091720
2201e6e4f0efefdc
e8f3ecfdf6230801
07e20105122a2ffe
f30c07e3d00cecfd
054924ce044513fe
0c09ce1cfcf03c42
330314e2dede0d10
03e4f7e1f70808f9
4ceb0e07e1e80bf1
080103f415d2102c
f0de11fd274400f2
0034bc3004260417
2fefebeb12091db5
f343be0bf41bfe1b
0811f5223fcbe1ef
ec1ae1cae1c8da11
f2fb0e04122e213f
08fbe1f3f9ee2040
07deef004a1f0ade
f524fef3b5fee5fc
00513acd0e382403
ff09c50c07ff3b3d
45f20ff4e6e72605
de29bc07dc21fcf2
e5e71b04b630bbee
e603fee8eebbfe2c
232c06dd07f5ccd4
eaddeb04fae4fb2c
20d010002d3305bd
e236c20816d7dc17
ecfa010af0f6270f
d8ea0511f21616e1
e2e7092a1f2c23c8
eb072a00d9d30de8
38e923f62536d7da
1c29e710e136d20e
1e0e49f508f6fae3
c61ef6e8b5e80b0a
00e5221026d615c9
e930d407f31decf0
dde42506bd25a7f3
e4fbf4dde2c1f727
0e28f8e116ecdbd7
f3fafcfdedf9d214
fff0f608602eedf4
edfde7ede0d54b3a
17b2eff0fa0320d9
1e1ee1ca15e50a01
12e0141418c6f3d8
e220b62212ffdf44
2efc20d110e518e8
d41ad60de4e9ee2f
fc0623fe11cbc8ea
e138e0caf2f50cfa
ee0428fb0610f52f
dab4d7f3f7d93226
2df13a14030fc2eb
013fee0ec5cddd21
f1ec2fdef22015d8
f1fae8f8e1f3c523
fdedd1fe311dec15
f4f3ddead5c65f3a
2093e2df051a28bc
de020a230fcecf21
31f01c1a02000802
bf20fa054ef1eee9
dec929f5221403e7
01efc815bae208e4
0b1d36d7162ffbf1
0908fd0ce4cc0047
0e00254a5cf0fed3
f6fe24f5f7061313
10041eb4e0f2ebc0
1fffebdaf924d111
effd181a0e1ffc0c
d222c5ffd5d70632
f4cbe50ff9e7effd
b413e8e1c5f1ff28
d0ce45fef50bf8ff
f0fd0d3916e0ca05
15e3160a090afdf9
c921f20d52e3e9fd
16d71ff11d1c09f1
cdf61a31dae00b25
0a212e0d360b3105
cf1cf7d8f4d5e842
02fc0ffc08fad7da
06f71ffcfbea371a
0c0de8e2db3509f1
ea16cec40a45ce15
f4e6e3d9100a0226
fe41eff0d6e40df9
04de41250af6eddd
3d28d71dd2e62452
0302260e18005bdb
c410f1ee15e7350d
4b0239cb0115effb
ec1ef62ad9d4e238
25f503164cdced07
c30b1f1fede70616
241b1e081900520f
ca3314e6f5d6022a
15e0160823f3d3e2
bd2fe4ffd4100d03
213be2ce010003dc
2b10d82bed0d1f34
33e226fbee260530
b013e90dd302d604
2dfbe651061bf4c8
db33dddce3eff8f6
cafff32b094de2da
0305f61bdad430fb
e4d525fb15fd36cb
ec05fd240fef07ff
38d621c6ed0511d9
020ee811e5e10522
c4fd342710ef2e07
cffebe1111031b0b
e5e120ed24f9e81e
bd30edd8a11d02f4
153cf0cd06e903c9
4e0ddf0eeffc1f2e
47e620f0fa23ec17
ee0809f400f53453
e0cc120a07fe17fb
f2fbf013e10fed29
17e2e6cc0919e3f9
0513aa0305f521f1
27ef5c0a06140af5
e403cd30fede0340
080e112319f3f606
e711e40300c61900
ee00fb021f2232fb
1d3bc5bccff3e1ec
4001230af2f33904
fa164401d441153f
15d7fbd8176536cb
e906dcfe06d41f49
0f1effeffde4e202
d416ffe107f03041
ead514eef9fc14e9
fdfbee06eafee119
1bd2f0ca0611dd06
c33ed1eafedbe426
46013cdc2de51905
11c9dbe3e405091f
1ae90819291ad9d3
fd22e0e4f9c21b30
0704560445f9e8ed
f519eb2f11fafd04
f6f5ef063006f91b
0900213e01a418db
fad2f7f30e28f6cb
cf40fa12e00fd702
022612fee823f1cf
fd1bf0e33602cb33
edeb183102f72ed4
0842e42fff012a17
f402e51131e80a0e
b93dcedae6e5eb24
28e35ace30e71402
15d7f4e5d7ee1028
4dd704180f0cedcf
e3191a1ae3c90517
1b2d0ee2100e28c4
c03c020706e61c2c
08e53212cdffe4d1
060605f30ad8de26
1fed1829d63b1206
f225080ccb07e027
0ee6261a3d202314
c90bf62432bd1432
09f00b15df21b3f4
0b03cb1af61be411
e7161f094422f3f7
131afb18c3f719ed
31d2193533021bc3
00f7b8f8da051bf9
06cb3bf016df26fa
04192021fed10022
143e1af7082609d5
c6300d0eefcd2829
fddf3522ea02dcbb
d6f3c501fa1000f5
10d507d4070a0cf2
e70e11f4f810340d
11f211cb2014ead6
151902e7ede5d843
0ce7e9f30c10f7de
e02f031d13c43415
19efec36282d2df2
e927bb2ec900f610
dd2e45de3714e925
cd0feef9d3fe331e
3c0333fb22165511
f81906dfe8e52d32
03de1e13161ceb17
35f3dff6e40ae262
16022c2cd91412d8
f217bb08f5fa07fb
26e40eeef7f90007
e3ee040105fb2e11
07f700d41811f4bf
ea2ef2edc7f7e135
0206b9122af2fab5
f024d724ed2c131c
05d6141015e5e1a3
c723040bd5d601ee
0f020ffa10f9e5e6
fcf2ddcde6aa0de9
1ff71b13322f20ec
0812ebf7070bff2b
35be1d211a2d0a4d
f414faf022e3072b
4bea2eef10e908ea
e203ff08feecfb12
cbf43608f52b1ed9
eaeebbee50ee0726
15da33042a0a08f7
db1a0007bceff32f
f51bb4112ae8f6bd
fa38df29fe2b1700
16d721021bf7f0a9
f208e9e6d3e0cb12
e70950f6ed2a05da
06151a17edf5fbf4
10ef1ff83e0b02f4
d3f8fdebdcbcd44f
46d807071c2110f0
0f45f856c20ef918
22183bf81702f1f9
fb30efe71b06d9f6
292ff22415dce815
0702f9d939d43212
03ea1bebfe26f2ec
f222be1301120f68
03dbff0bf408f1ed
ef02c2f4f3ef2932
32fe0af10e0a0de8
051003ccbde5d70a
ec103effe72b13c5
0e2c2002fff102d1
0fec19fd3c0ff4ef
f90617f22ac81707
2cf5250a1b48f502
ea13fef7b8f40b1a
0ed719f8fd5d3dee
0a310ffde3ea0d63
f4dc08f246bede2a
f022dc1de6fc2015
03ef1af1edeb1acd
011300e3e908dd3c
2be7f51c0f011d09
b7fec0d3bc0c23e5
26d4e9e216140fd5
042ce62532fe200a
241af2ff0f271dd4
f31bc82408e51245
db234212233a0d21
f6060fd920d52b08
1be30c0ffd32eefc
dc1bfad1b9fcf806
0ed426e7fd3638ed
efc7f1fe16dde0fb
16fb27f6ed55fed9
ccebf4e1f9110533
f7fb1fe332250ae9
f60d05e8c2250efb
0ac540201d04d5b0
2639c71cefd20903
0fca1bca2a0806f4
b6f3bfe4cde7e837
f6fb1705000dfe17
d8fcdad1d713f72c
2ae4cee5d409fc1c
0003f61cc0d30022
0ce119110cf90af2
e12af5d929fdf4e0
fc02f6c7f30fe7ec
e1cc04fd15e0e30f
0a0812f9f86706d2
e1f8fcde1111184e
d9f641ea2713fbff
f2030c2ef8ea11fd
28020e26e4fff0f1
fdefdb3020ea1109
29bd39fce5eb45d6
f3dad5e513053930
33d51fda243c16e1
f73dea0af507e124
10f5362b3bf20ef5
e530130b1016ee16
fdd60bed0f06eedb
03d5f8f9add500e4
1017164031f422e5
1af7cbf2ceb518dd
21e825e4f733cdea
ccf92717ea1efd21
26e5e805191d0db9
eb03f838f3ef2006
2ee71530e6fafded
efebcf2f08eb0625
0fd43ef3eef82be4
e161de15fdf4ca1f
f31c1bf836e7ff04
e801fb1219c3f7ec
f1f10acc0d02fcce
cf16bbdcf7ecf554
ddf1f3fa010cd4da
ca0fed0bea0340fd
f6dd07ca01e4e0e0
2918fc0ce802ed0a
eceffee30af3d822
ba0bc5f2e1dbf8fa
08ed3a42fe14f7d0
ee32d2c7c7fa0506
1cf0ffe90c3137c5
e8ef0d2112c1de0b
1df61d373c2fd40d
e75cea22faf1cc25
092e110b3de001f2
e7fff01003d3f907
fdec14ca26ff24ce
9b1d032bc307362a
c0db4624222501b6
0710bcc549d3e125
0ccb16e5f32a19fa
f31f0401e5cd0afd
e7faee0d060d08fd
0d2be111e0febb26
072322f022f406c3
c2fbe41e31ee0c0f
ffea19ebfaf8ec07
e3e5de05052fdafa
15d0000d0714f7fb
f514ee05f517da27
1efff0e2461feadd
e50acafae828281a
2bec213e1154f01c
a3230124c6082b33
b4e231171340e0c1
fe05d7bd1fe6e423
0dcc2af6f51a22f5
f52ee904e8eef30a
0ed5fe153715d3db
fe1fe320f8e2e91b
dc0f21d34efc19e0
0be7f0ebe4b6e0d0
21d4ffed38fbc0fd
e712d91b190ff7ea
19e11e29f72df8d7
10271e01daef3913
dbfe3837fde904d3
f5f925fb170fdefa
36f55efb4110060d
08dfe5f8e4e5dc35
42fff3edf317f8bb
f80b0def25eb0e36
47073c0900f01ded
e633d404d2f50009
0edef3104130ddd2
0509ea2ef2e8e925
ec0217e234fd22ea
0de3f040dff10110
fcd81bfd1414f421
f7f2bc2e18e6ef02
e9b813ebd6263fc9
1ee2fad8c1e7130f
1dd4f2cf2be0edbc
f205352be517da38
0ee1212bf60ad0f4
ec4dcbe2d7d7fd1c
3debff1e0d1b230c
bd08b81a07f7fc3a
23201522ffe606d3
fe11d3d6ecf4df0b
251601e81737dc00
0af600e4edef090e
27a6fad8e528f6cf
f0b1ee21e900feec
f7e8230a0214e236
0cf9b61e1bf1fe02
f9db0ee4d53725d3
b6cf09df001e051c
2ef90034110f04cf
da1af4091a18fb05
1ec818e62924ffb4
0117d505b6b8f8f6
14031201381f04e7
f1f6e10625112d04
eeed3ef5ff35e805
cddbe70306d1cc19
e6d63cf9f0f9d90a
0b02a00eeddff92b
0fcfe0f518040109
16fd1be1f10a1211
0dfc10e50e2ff807
e9e5d82532d3ff12
04f91afb12d81ccf
b3c305d4f52ef60c
36ff152b110b0ad0
c135da08f80dddea
28d307df3718fca1
07dee8e90d00effd
1f151027f9f2f4b7
0bede1000edcf521
3dcb1d08ed2008ba
03ed2720f9083cfe
090e211125443df3
08c0dbfeea083b0a
f3ee28eaf1310daa
ff0bfa09b3172209
22e6114326c2c3c6
0c2ddf0ce00a023b
14e3f5f53617340e
ec27edf10d0ed7d6
1dd53c15e736ed2c
e120130cf9eae905
0bf209db37fd1a02
fcef02dcf4f1fafa
1b1e1920f80b0fd3
ed0bdbf92aced914
3cd821f1f3fe179f
1a0df2fa121ef010
e8f121010c16fbc3
d106cafffeff19f8
def7faed014832cc
0ff9f4e9fffbf910
292d1de6fae202db
e5d3d5fd1be9ca3e
2dea3a370f3ac90e
d73624f8f71f1032
1fadf0c8200cef15
d2f5f313d116f2f0
f4c740e13500ccd2
f01dd320d7e9e32f
20edc70220eafbee
d7fddfd5fccf05f6
f0dd221f032732bd
1610f3f7f31ff312
e6ed0f112129d0d0
d61bc402fdf61df4
f3f0fee8fd5c2ad1
e01ee836f4e8e928
1a520d2424d112dc
f607e6d5def9f212
30ccdd03032b00e7
06fff702c80011f3
3add250df12f2005
dff3d002d4e7d914
23e013eb210804de
1658d8d7deee0e0a
0ef3661908531beb
13281ef120022f54
1dd800d41a3605d5
e3de1d3209270546
05ee23eceaf4fe07
e0e0fed5cbff02fe
f90c45f30746f90e
e91be523f1dcdb14
0334061e2fd522d8
f80f03e9e2f4e40d
12e7d104153df0e7
02dcfd04c5e3f61d
e3c5240b2e11c700
ed2de4e63f0bf5fa
ff0b0f1d193dfaf0
dc13d703dbc1f5fd
12fb190628252723
d941102a01eaeb24
141814412ae5f8e9
cb0110d2ef0b0e0a
2dec06ed224f12dd
ef0ece17eee1e3ff
03cf240c00e9e4dd
fc10f1e620e0f201
222720ecf6f8240b
0becf6f312fc0c78
09d92df434fdcacc
06eff6feb9e7ee24
dccb2e033f2ec0fb
f036f2f46316ea0c
07f923150d3bfef7
072cc1ebe4d7290a
3ae7e7102f0c23e1
1422f6fef82b0ff4
02d8e6e8f0f71ac7
de06fae7fdaee5ea
3edf1d1e3a111002
1bf4fde127141b06
17ea19da0effd5e9
ee1a0b03e3060917
06fae7f2fc231de9
1414e9efccd02f2d
2aea23cdd6250cf6
f51eb2dde3fd0b08
1a062d10f006fbf0
d0c7ac31f9c0d313
4f363406361805d6
2120d3e9edc23ff2
35c7e805281721eb
1e23fdf9fc2c14f2
f9dde7fffce62ab1
ed121f1aeffe163d
1cf8e4f6ee1620a1
0edaf8ddf411d2eb
fedbf40c0f2525d8
e0fbe7fbcbf71c18
0bee04d617341408
083cef2a02fc070b
e0eb1a1df50019e5
dce2f9fde5e40c24
2d1b38f0011021d5
0923f123d5e84e13
37070e3739f83814
dc00c5fe381d2e00
08133f0033febf0b
0772dce511e6e915
10ee4528ec3306f3
e70d0a0ae3f0201a
08f9f2000f082aab
03eafdec1419c7d8
eaceeb0a1d3b39d4
1fb0dffff2fd2d24
0df0351812240ad3
fff6c10c1cdbf50d
15f6e83c091e1704
f11e0efae90c1408
e015e4f9e21cedcb
04e70108dad50142
29ef25f6214710ca
c36bf7e5f917ec2b
0bf112f73413ef00
e1f6d3ef02ec1e20
1d110bcb14e92d0a
fc33ecd7dc1807dd
00fd0bdddee60d10
d448faccebbee218
11d422f02d1c1506
2bb9d0eae4eb0d25
f8022e2a291e12dc
03fdd918fbdef02d
1803023b21351706
e2ee1ae4d2c81705
2ff3f4eff6f1f4dc
db10ca0200e319fa
0c217ff71313c3c7
e838c022e6fef9f1
dfde06123c0be5b5
df23d6ec1efb1114
17d929fd15fcfcee
f234f4dde80bd518
f9ee1313c633fce9
e2ecdb1cd2e6c605
28c127d8effa45d0
c818f751bcce0c00
07e6270de255f3f9
2101fbd62ef6d8f5
100302074506fbe0
f3ea1ce0e1da0119
19f502f8fcf804f1
e108ccf910e5130d
f1217d060803d9b4
ced61f19dfd31821
e20d36ec32df021e
cd1ce91722c317ef
1e2d091c2f2b10f5
ee15dceccea4e330
10f643262d031c0b
f022fdc70de81d23
ebdcfafb14e5e3bd
fff4f7ffec1ade14
df0f0df710f854e2
c4f9ddf708d93207
22000e13081b11f6
e822f1f3fe2b0419
0a262e2d2b27f9fe
e7410d2b20e9d13e
2ac522ebdf34ebe1
c2d1112ff2d90219
fdfd43fd26e0fc23
d516eb0f22c418fd
173007102d1e0bf5
0f4c0b06ef19d825
111118fd0cee27e8
c51bbd00dda1f647
0ae13a3920eb28e4
edf613110cd41734
e9e3fa220ff7d0ed
dedcb8d9e2f2ecfc
2cf630170e2b07e4
fbf6fbef05e9f817
01992418341e05fb
c715e82aea134614
f903fdf6e408e5f3
c024f9273bded01a
f45d2a0afa3dd6fd
e8e42511c00afd17
08e61dd5ed2cfd16
0e5902f3fb2cc222
170c1d0008f11fde
c024c2e9eabbfb31
fbe0363123e122e9
f60106d24ddf0a25
ead02bf31711f9dd
cc14f9f9d8baf920
0afe2bed06e606f7
f00ae0c4e7db24f6
06131d2321e649bb
0414f809d6d20209
fd0a0a1a1dd507f3
eb081c01f7ebe33a
2cfe22f0061c322f
d81cd33262e2ee2f
e0dff6291a1b2abc
dee6cc10d81005eb
0fcc46dd3823e5f6
ff02f92be6e92c1c
1d211610010edee8
f20b10c053d51115
febf1fea1a1805f1
cf25f4f9e1c50321
f8e335ea05cdf609
080cdbf3ff950ccc
fefa33fe41f1efeb
de329800d2eaec14
250a1dbdf521f51c
d90d0dcc11220019
57d62120f1e6dfd1
f229f52cecf8bd31
dfe808372de4e9e4
d82cfaf6f1cacf33
05030aee0740da18
fd0ff0110debe938
2006d2201a182cef
1616dc0ee2fdf141
fad8060a1d17f7f1
f8edde0cf4de1e4c
15fdeffbf8fc100e
ea19dbdce5a710c7
e6f53cf13e0eecde
e419a10bdcfcf20d
251228c3f40fec15
e21ee30600d7f4ed
f1e72b0600170bcd
03ffd03218c929da
21c9eb21f90608fd
ac12d4fe1203fb19
fa3817dd00e8dfdb
fe3807e2dc1b0aef
ece405ed29252cc8
ece3f5dd0bfc120e
03fafff102441501
d724ed0e98deac1c
3c03ec130bfe4a02
fa1feb0fe1d1f404
f6ee1b20e7fed2f4
f6edc2f304dc2d04
26e02ce90c12e5cd
eb10dd0a10e01804
efd133dd202001c2
f704b7060bd027cf
28e8f035fc150af8
0919f121e1f7d812
ec010cd2031507ca
c728d922e8001d0d
38162c1e0a2314f3
060fbcf504d71b13
fcef17190d350dfd
0f05fbcff4d8eb0d
1625411c141612a5
04c8eb1003d7272d
21c5281be503db16
d1100af4f01fdafc
120d131737f5f10e
0f370e28fc271920
4d01209e0818020f
d831f8edfbfa9922
1e05ec09f02edbd3
041d08120300cd1d
ea0d0de90e1507b5
d92ad41cdb162c1a
531b0a070f0ffdef
051cd42ce2ed052c
eae80c1700f62310
1001a5ebede62102
2ee70b1dfce020e5
b30bcad90d11d918
2a0bf90d1615fccd
f025dc12dfca0733
45ea3802d311cff9
1126d009e8bc0b19
19fcd10f2824faf5
f9d312d8bc0bf843
f3d405f1fa26f3de
31090fc6e9edd9fd
32d8fbce2a132a0d
c00ae82ce0c913e3
f0e51e1a0be4fcd8
fe15d323f0dc1a28
f0f10f1dfc011ef2
14edb0f802f53613
2cfe0f2109cb30ef
0c0de915d0eedb5f
fcf216fe200bfb1d
e008e40fd40ceff5
f6ffff2b113fece5
e4fdede71708f4e9
1a392fef332435d0
f02bbee0fd02f444
10de420fd52adae4
da130e02c5c505ff
1ac20bdeea1729b3
1141dc0ecae2e914
30fc091ce717ddcd
ee2032f308e7fbdf
44f817e4e0f0f51f
02ecde12e9ec131f
cd252ee3010d0bfd
0f16f835bcdad06a
fdf707fe20ff0d04
c812070ecf22eef8
08fe112bfe3201df
f711e90ed1e92639
24ee3608240d32d9
27e4fdf424e4d3fa
04e216ee0d31eecf
f002feff03fadb0b
13ffe4fa3cfde1cc
1907dfec02c1e14d
314b08fefb3d2100
ef281ddcf10fc83f
cbc7392b210705e8
e901c61cca02def2
35f433f3d0e6e7f1
e3f610ceff3148de
75edddfdfb250505
0b0bcdf9db0c0cce
1ed433f5140d26c5
ee14e709e7fb333a
33ea3a08170536da
20dd02f318cee0f7
1de021faf229ebe1
c538c8faec012428
050948fc451c4cb6
d034e602f6f53e16
03f8fd18d6e819f1
e5270cf2deaef93f
0ddc06f6ec1a03e7
fbe0f1fef8cbdfa4
fff53213f708e0d7
fb25b9f3c1cd151f
f51b14f9f11beac6
fc101cf20e2ff4f3
24100d033beffce2
04efca15cd0adb1a
1f093210fdd92df0
f0130618eed7ed04
f9e3fe13143af8d1
d729c7fcdef6202d
051c43fd450a37b0
e120effd0ae94404
20f2f710cbdc2ae7
4afbc8e2dceaec10
12fbe12c153f1ab9
f41fd9f2c5f407f1
121945fdd32d1108
e8dbe418f019e625
05d0f53f081fd023
f20df3ecd5f1faf3
21e85b10fd15f5eb
ca51ec0cddecf812
2c01f200e82f17ed
eafdef08e9ffe42e
19fe0dea12e6230a
cd02f7f406f8ef23
3de5f80ccd18f4f1
d4dff1003302f01e
c1d7ebdd3e2fefc4
36fee0f7e0f5f709
190ffc1f064608b0
052df5efb0fa10f2
ff24580ddb37000b
e6ec27e9de401a26
0bda0808170fd8f0
da29ed030bebf908
4ee53450f91221ec
e5fa1df8c7e7f905
e50b6d053d232b02
f2e0e9100af7f00c
29caf2f8106515f1
dcf2e52641e9313b
fdf9010e2238f7e1
ce1ce6f8efef0a21
3aba0ada18e8e5ed
0837e7f300cfe60b
e139ed0ade1b20f3
cbf408fdfb091f26
fdce340600f9fa0f
f8fc1ee8e41b0129
fcd5000cfae7ece0
e518dc13fce1e82b
58dd374210111ee6
072fbf03f9e1de0f
dee403f90f23f5f0
0c03d400edea0d20
04f5d0f8cb1f16f0
e659e8ce010ad50f
f6d5f92a3b3136e3
e6ef12e41624e948
020b060e1600f4ed
e507cc12e6e3d608
1de22f051229e911
ebfdd0fdf6d22821
3dfc2ac7f1250402
f7d21005fc1b2c3b
fc1b2c0a1fec2619
fc24edf1bbb30e39
63f8ff22fafbf3e5
fd35b60505dfd80e
cddaf5100c2dfaeb
0b08b11eeae3080a
fc0cc4eecc2f11fc
c314e72ff403db2d
26fa23cd32f4e8f7
1d19ecf6d2e2d51c
1f0014064cebffff
f11ae0dee7cc2c16
070ed0c2dd151cee
0a0ad7ad15dc1310
25d1fe0af4eb0ce4
d73f0ac5dddcd201
d6063d10dbf2eed9
cc09efebefb0fd48
4dc90ce61e0717f0
19daef19ed1303fe
e93afee82b0adee0
ef19d61414e0d0e4
23ee141ff82f11fc
c3fedc2ffb0be62e
2bd433da2ff6d9eb
f5fcee09bdf9d507
24f91e0b43f9fbfd
dcf1f8fb2f0bb412
f2cf11ca3819dbd2
ebdfbbe213f811f8
1bf603f20fdb0508
e6dbd7350405f216
152c0511221e1409
08f913c4f612f848
05f90f1f121ef6c9
f506d003e0e90b13
0cdf0d05ef4af2f3
ce3af3fae41fca26
3ee0fceee03532c3
f2fbbd34eff50a1e
16d5004c1b1b0414
d2331cd71ccde9f8
0c023a34191dcd19
d9e4ebe511fcb526
dfe12cd3282de9cd
edf2badc04eb0ef7
2ae50eec1beef70b
f61cc726d6f64316
26fe0a1a07e73703
f6ece223d7141719
3e06050406fdd9f7
f3120be51ce0dc11
fedd28123932ebd7
02e2091805c64507
24fb0f4202f6ecdd
f6f4d104d7eae0f1
120300f9c21439f0
ddfad4e9ede2eb3e
1ee53feccded2dfa
d211deb313030801
241ed51ff22f3beb
020f08eefba2ec25
19bc4def230218eb
f329cd39d4f92cfd
24f4142812e83708
0303d009e61b2f13
2e0811001a07eff8
08d901ee2cf2ee24
11cc0af038c739f9
0ce90027e9082e02
03fa2008db0bf3f1
fb34e1c1f6e71f26
ee0036f1065a271b
0702fe02d4cdfe3b
f7b1e6fe28f0d911
c6c6fd0cffcde90c
22ed23e90417dfb1
011ac4d4c7e7f3f6
2ae13511eae3d5f9
cf02d217f227ed10
43ea38f7f31ee7d7
da16ecd4e5dabd11
f5f1fefd034816fc
ded71bf31bfeed4d
0dd4fdf11fed51d5
f8e8ef1de2082aef
00ecf9feea13f8f6
ee0ccae4e4111715
f9df56cb1915f1e2
f8fc2201f4cddaea
e6d0440d121a2a2b
e619cfd6e6d1da1b
f2fa10411cd3e5b8
d51bd705e6a50508
2cff05f5fb0324f6
20fdf5dfe920e423
e014260ffa6013de
a932ec21fdea08eb
150c090af64cd9e1
dbd8091f27000732
38ddec0318dc08c9
9ff226e2dd10f9f8
fc0002e81115d6e5
ee02dbf4fb0e0c23
01d066de0c23ece9
ffe622fce3dfd6ee
eae7440a22231e2f
0226d70ac2effdf6
5c1afff8072bfe05
e61ffef62309d01d
e80b29f12724f0d3
d45407dcf9dae31b
2a0b1703fffbf008
ef200d19ac181ef9
150823ef07dff4dc
f432991318f6f8e9
f8ffffe3f3fd26d5
1405dfebf7c6e31e
26fb304224152738
113511eb1bf02339
2220fd25e52d08f9
e7d2ffdd11e92415
26d71718301146e8
0b07ef13ade70df8
4a13fff0171febf9
f61109040b09cd28
ff1329031c27f3c5
fc14eed3eac2dc0d
2cf9321369f3fcd7
20f800dfe6e1de2a
f8cf23f1ec780fc9
bace02dafff9f9e3
e80c06340fcd0703
befbaf23df0320f3
12e9ec07cf240611
13041d1e08130300
22e1fa0dd824fea2
fff4ca130dc0e4f0
0ddc19422e3d0bd1
f221cae5f2f822e6
1ce91af7030cffe3
dc2ff9f000fce910
3ec721d32420f2c5
f81be3e5e7c4eaf2
3502151d52f5f6c2
030afde2d8d9ee24
fad326f9ef6518ca
e41ac50015c6bcf8
181ce3291dfbf2af
f20ff61bf5041c40
0bef1522e01bdfca
ee09e510ee1af7f5
e8cfe3200aff0cfb
f318e6dc1dd1250b
db13ebff051feedc
b62f0b01d301ef11
442d13df1a00d908
fe2de9cefbcc1702
fd0f33f947170bce
1f17d5f0f4f2efe6
3ad83e0ff4f438ed
d60ef80ddceee31b
021c2734ca271a09
d712a00c14c9b9f7
1512e41d22dcf9ab
fb1ae5fef61a1d41
fee51832f012dfe0
e7d3d9c5e3bc0017
fb0c0c00e60d2be6
ec2dca2b09e21df9
03e3350a1d04f403
bb28fde51ed932ef
22f811f70613f829
2731fad407fd0a20
1d1a3117daf4fef8
e5eec207cfc60016
3adf131d24e61bd0
24db01d70fe7d3ff
1efa2200da0c0a03
a13900dda31fcb13
0e0e16de13002b00
0c2ff80bbfccf23b
f2f50a0f0713d59c
d5c6f5e0e5cbf90c
160d000bd1203dda
0f24af2af8de4df8
07ed1af81404e0e2
dd1fd2060727d921
25ee0807252114f3
fad1dc18dadaf034
37db2a1d2ce2ce04
00fff412f9cf0dce
27f0fff1ef31fbf0
efeb23dae0eb02eb
0ad71bfb2d2932f4
f5f720dc0ee60d31
4904f9d5f6fdfed1
1615f5e2f6d2cf39
f6f8fed4f21b4ef1
0225c8dbdc07e34b
fa011d13f503d225
d1fcde0331e94f1e
1eb34d42341835dc
d61cc4e20110d136
20e203ff1520fdf2
08d2ce15c8dafc35
23da2a2e1dd3d0f9
dcf2dbededebf213
2af1d3d0021210c4
f321f0f331dedd39
ebfbfa25542430ca
cf4eeb28eb1f00f7
38ea1408d21adefb
f44dd8edfbf9e620
dff4f20cfbf2f8cf
f2e1cd36feb2e61c
1922fb45d844e5ec
f20dab17dae80cd7
06dd45f6271cf016
d5f6f41bcffd0c32
0cc5122cfc1d0cf8
ecfcc2d7f5f0072f
3430f70f1f032fee
ea07e2eff9d7e914
05efc7dbf60d1fc9
ea0c02e53ce3d32c
f8f3031948141ee1
e109e0fad7f8f1fc
33cb07ff272211c8
eaf6b0d3e5c31008
e4fa17f40d0004cb
f4feeec4edc1ff47
2ab007f2e51d0ad1
be0fd8eddcd8110a
15fa26f803110c07
da3bdffdef03e0e3
1e00160a2d0ce1e2
29d414fd04112601
d6f0edd6cf212fea
def7f6121ae532d7
12330a06121f2e23
ef1bc42e0f1afd21
f1c8103fdcef27ba
eb18ef01d9e8d911
29ef11fb39fefdb4
e90fbde0f0cc241f
e6ff0cef11f70fca
22d6e3ffebda1df4
2d082911eb44fdcd
0d13d00023d80a0b
11ce36180e06dad1
fbefe50c0f011506
0343ed0826042ec0
13feeaebeb01d0e5
19e7fd1f34171acf
cd0b07f4eee0c60d
25c02310205e10e4
daf9df09eae00730
f71af2d407fd12ac
c70102d2ec01dcc5
06001000040f18ae
2327e0ef15e64215
4fdd0c12f736021a
21ccd616d8e81514
4b063513004408c9
1339cb0718e01116
1cc532181405deee
e029f61dede9de22
fce429dceb2507de
bffff7d01df8c12b
53e8510e20ed07ea
021bf5fdd3d706f1
fa0df902ec34ee01
12f211dfd7dcf62b
25e2050c2e15de4e
db13b9c7cedbc434
f4020a160018e806
db3dffedfd2aeffd
243d27e2e70200ef
f11cf83e14dfcd30
2206071d062303c0
04e8d9fd051224f7
05d106fe0c0508cf
e325f712e6e80416
ebfe18cdca19f0d9
cdeafbc525dec310
4d05331132e4fcf9
18021fd4f304e62a
3ff80f223321e0fb
d820fc0d321bf300
3e01423fd71efef4
c002b4f21be8f226
0eeb15ceec0d10d1
ef06d50e09eee300
33f707f33c31e218
faf2f305fde94009
140c16f9f9390d05
090508f9d9affc2e
02f02b0fcde117da
06c7c2ecdc2c1325
14ddfb08103feb0b
101b09f91404df26
e1ddf0f2292e2813
260130ece3f9e33a
4efc19112325c4fe
d91fed051e1dea08
32002f25e60e0ffe
de0aecfee8d70a21
11e518f932000529
2212decd16fcaf0e
2e2757f8514e210c
01e903e410e9dd4d
e6fa2441f112c5d4
081430cdfcee1010
2d5130c60ded03f3
df05c23ad0fbf60d
f6f71621fd4d01ce
f00902f51303f2ee
2506d308f9240fdf
c6380be5020cf629
2ee63028f137f00a
d71dec1cef12f314
0ade10db01ed02d0
e4f3f005f2d0ff0b
25ee12fc44121131
2e1be0e8110db61d
31315407453d0f0c
0044f4c0f3cbe0f1
4b004206f8e1f7dd
06e3ff2227bdee15
11095c24b00af1ea
0f00e7df1ee0d958
28dddff0531105dc
c60de0f4fafc0dff
1dfeebfb2224cbe4
0248ee39c80abeec
01efd0fa022107f3
0c19c5f1ecda1dfa
25fa2c1923e10dff
ec0308f4f7db0a0d
21001a1b26d920e7
01ffe61d03d8042a
301c1a04153211e6
ec38eec1e8d3eb00
37f235ffffe106df
27e4170739c4f508
110e5530d210f4f7
a23fe7053f0ad727
2e0115f90f435aaf
ea15151d04d820c5
fce5e40524120e18
e61cd9d33b151713
21f338f70ad6e5f8
f70f0fd6e9e70f1c
1af031f1353802d0
e004d428bce2eff8
e5f5131c1051eb05
f7ef02bbe7f6ed19
12f819ef31f4cadb
3e0bebfdfcd8d910
04f7ec0818fa19ca
dff2f7d70ed5ec33
1a0c3d1c0b2512df
be3ee4254114d92d
27e42702203828c2
f10f180d06d81be2
0ef2ed0c2d24061c
f202e3040709bc28
ed2a124219f109e0
0ed8e3fcb7fcfaf3
32f320cdea2715c6
dc3ddbd420e304fa
1fad46d1ec1cfb0d
0edbfedc04e8c220
fee62cbdd60035fc
e70efbd9ecdb0d24
0ddf0d12180006eb
e61be1fa02001835
0226e6001c0acbe3
f32901e8fdfbdee9
4fcff8f7065fe8ed
cacafbd2d9f8140a
26010003172ee3cb
050ee3fa0a0bcb1c
ee16172d090308d6
15cce0f5b5f7fa00
22f71bcf0222f8e0
e4e407ed03d5dafd
0205f1f2f6f9f0d7
2d17efd7ecf3ef23
210d410af0e611ab
d0f0edefebe31a08
0fe2560af448f002
feea1516ffd40b34
4efcfcf6f40f22de
da141105edf0cb5b
3fe4fd13dd08eb1e
e70fe41600d5f8d3
08f767f0f9e400d5
b0fcd2efd2d218fb
4509d5070f251cf6
f420baf1f6ffdc0a
e3e4041b3411fa04
ebe50ae6fbc0c60e
15030909ea04f1de
401aeefbdcf1f12f
25124f1bdbf00bbe
2a190008b6f410e7
0be314fb170e21d0
f82cdde80acff319
e9cc3e21f2ed0fdf
d6de1242edd8e50e
3d42380d24fc27f0
d917e7fc13f9f8f6
2111160ae0f6fbf1
cdfdc1c1c60df7e8
0307df23f02c0715
e905bff9f7d4f14a
183cf7dafbe603c3
0838cde7e9f5ef45
16203e02ec1414fc
ca1d11f6eacce115
dfe10119ea64d5f4
141e0cfcaff1fbea
03e81c001d1621d2
f920ddea09d7fa39
f4cf3326e8f112fe
