e90ef50d2e07ebe0
1103130c1bf605d3
0a14f2e801f2e749
1a2c2101f2180e0c
c005c1efffdbc9f3
220ce222dd0304fd
13daedf0f0fcf615
ff0313f5f2f82fe0
a0e224baebce201a
39e50d0f0107f2fc
bf2ff7fcf8d7dff1
110de567e008f6e2
f4ed1ddfe9d0c3be
e1142b27ec1018e5
1ce6fa31efcef215
2ff3f702fbe909f3
e0f509f219bbfa1f
140bf314f01400fa
c3f0cd09cf1cdc1d
0bf8e70f24074f08
04fafbd8feecf50f
20eb02eef7f03518
0decd8ec19ede210
fa071c23c50cf30b
13d1d2f4eccf3c1c
14f72d2fe8372123
fe1f0cf92de3dafb
171bbd41ff3d0da8
d8da04ea03dedbf0
ef10f2e5fd0004fc
a60da6cdfbf6eb14
2ef3f702fbe909f3
e0f609f217bafa1f
150bf314f01500fa
c2f1cd0ad01ddc1e
2b2ccdf8161f15fb
caf6e7d5c9c5fd48
e51d4038e7142f06
e717b70a1cf214ec
0313f731db12ded8
de1122e1fa0cd40a
f3df15fce40b0913
0c371707def6d9d0
262a2b35f3e52cee
c50118ebf9d8df24
f2efe9040bed1d10
dcfed4ca1fadeae6
070610fed91309e1
d5ffd70015eeeb01
1e1209fc0f080be2
f1bd0bee15cdf435
2c2bcdf9171f15fa
c9f7e6d6c8c6ff48
e61d4136e8142f05
e718b70b1cf113ec
0c18092edd301204
e2d0efe409e9c915
22df17b816f63202
e4e3f30806dff620
2b150d01c32601f5
e3fcc4eadd1ae624
0ff4162a1f123427
dcf9070aecc90400
210e14e40818f107
f2e009e818daff1d
11f1271e1b171ced
0de3e9041e3ef9f3
37d5d73b221d2bdf
2620fece37e5de30
15ee236bd935fedd
f8e62dfdfff312e5
0c180a2ede311204
e1d1efe409e9c916
22df15b716f63201
e4e4f30905dff721
5eeefd11082c20e5
cc00fee712151207
e6e1eb0df1121ab9
e0ef20df2e0ae3f6
3010230adc0ef1f8
cbf0f1163a21d121
0803074c1b2ff516
1cfbab19ec0def29
1312070ded253b08
db27ecc6d9eb0fcb
30fc0f1df62f0a01
1c0bfb02fdf9d129
f03311e9ef1223fb
fdd4f7fde8ed01f6
f7f71e0ffb5e05ff
d6f20ac5ded8db33
5eecfd11092c1fe5
cc01fde712151207
e6e2ec0df11218b8
dff020de2e0ae3f6
f7152112e95d15e2
e006e6e0e9d8d902
250e2702dce22100
f4edfddb2ed1b10f
cce80d18e8fefd18
dffffe2413011e40
f1140817dd180abf
e1d1dfd5eae8f210
17e42aee36042fef
9cf3059df9ddda29
2ef7f3f606100109
de05efeaeeddf717
f9f42526201f0ffe
f214fa08e9f1f6db
1544e61ae4eed213
e32919101ff0db02
f8152111eb5d14e2
e007e6e1e9d8d903
260d2702dbe221ff
f4edfcdb2dd0b110
3b01311f3e1af6f5
0a0d13372824f42a
dd10181bf818f6fe
be291ae71ddc1650
18fb1116ee1607cd
ecd8c6f82c02e1fa
0b1cfc04e62220e7
1115e2e2fc24f000
0ff31b01ef362bf7
e3e5fef1fc1de5f8
ffed1a2c0e35ebe2
d0d4f112d3e3fdc7
2a1f22330817e0fc
e50507ba0de7c7ff
040bda0cf23259fa
cf20f3ffe8c6d00f
3b00311e3f19f6f5
0a0d14362924f52a
de11191bf818f6fe
bf2a19e61cdb1850
2dc936171a120b03
cff408cd0bcf0edf
3b00f934051bf2f3
dc0cfbd00bfce529
f001f414f0080d48
1cf8e2dee9fee113
0721051c291d1911
d52ee1262bddde3c
21231b25fb12e8c0
f631e800f9d11218
f01e22f813f60ffa
a6fd2414261cdc16
172015d9081b18e5
21fcaaee1fe8c32c
0c19f914e83bfff4
edef26dcf3e7c905
2cc836161a110b03
cff507cd0acf0dde
3bfffa34061bf1f3
dd0dfad00bfce629
f7f32220021813c2
e300e9efe9faeddc
1201d41cea12f205
c215ddffd6e4d72b
33c8221aea1b09d1
11ddd8e80bf0bf01
04e21607ff4d0202
d9faeceaebf6ff05
2d34fd27e416f006
0d1cf30202e208df
e308b5d7fa0520eb
f2d607040eebd4f3
30463610e1fa370b
130dfff4ede3142c
4e0e2ff1e01701d9
e12be7a4dbfdea3f
f7f3221f031712c2
e301e9efe8faecdd
1200d51dea12f206
c216dd00d5e4d82c
12000c0708f340d8
f20219fd0fd1a928
13c5382002dde9e1
db110dbf313f1016
dc1843192b4e27fb
211621e6f7da1d23
13051c25012310de
e1fc2bff0ac8dede
1b071311f60331f8
daf3cffee5fbdfe5
3208f71a063cf700
c1c4e90af9cf20ff
0fff1007f90b20d8
e009d9f818101631
1aec25130149f505
f0e9fd1404f9dbf4
12000d0708f33fd6
f20219fc0fd1aa2a
12c4381f01dde9e2
db120cbe323e1116
ff09f039fa1524b4
0ddfe3f2e102d92a
0cdf0f31eb1be7e5
f105e80b25e7e2eb
05d6e009fafc44fb
fffee5dee015fb18
32d62326f22a0fe3
c813e8f3e1130ffd
4321f22bfc16f9f2
e1fbf3ed25f70b1c
fa2425abef1f22e9
f407cbf91d920df0
1917132c2820f1eb
db17fe0cebeed0f7
1108f4e6c7460f04
e3e7e2d2b719ddff
ff09f13afa1522b4
0cdfe3f3e102da2a
0cdf1030ec1be7e5
f205e80c25e7e2eb
0be52e23ef3bedd3
2506dfd30e18f30d
dfe60b2219f834eb
b2cdd1f718cce313
2418000bf624d1fb
c4f708eadec1ec0e
2a140207f1fef0ee
e11302c3f8f1f401
350618d4e60c21dd
da090b3c34f3ee0c
eae01cfa26180a2b
f1f6e5dd271adde4
34fa0a0a20142ca0
0ed605f8c2fcf8f1
f2f1292513380cc5
d81f00e50ed8e6f9
0ae52e22f13cecd4
2506ded40e18f40d
dee70c2218f834ea
b1cfd0f716cbe413
2bfeefde0f0d0a08
eb16fb26f0c90101
08091f25f4223505
f7edf3ecfcf0f215
ec0e2dfce939e5db
e72febd7ed1be9fa
e2f40524ecfef4f3
f11d0306fab407f1
081d2f25010e06f6
c7d4d7d21cd7052b
0b201cf2002708f9
ab031b0020f10b06
2f0817194727fcd7
e834d0fee026c45a
21012419f5e44634
01092ecf12e2d647
2bfdefde0f0d0a08
eb17fb26efc90101
08082024f5223504
f6edf3ecfcf0f216
370f0ae01c2c30d3
e9bc0cff0edd1ae0
1b00093909e8ddb7
e511c9d2e9e2f659
06defbed0b2b15ea
fa0202f33c02ce18
03e5d10ae02c2e0b
2101add40226f203
1a061b20bf2901f9
f6fecdfffad8e1f4
281b061115140eee
cd07e832e4e70cea
07d90543f93adff7
ddff0809cfe7c21c
1df70e1c01f40bfc
ec0fcef8ddfbf20c
370e09e01d2b2fd2
e8bc0cff0ddd1adf
1b000a3909e8dcb8
e612c9d3e9e2f85a
0e1a23101e12eb06
ceeee8e1d91219fb
04eb0ef6be28e1f3
d730fbe8fbf6d52a
32f816fed6e3faed
f8231f0c10ecf31d
1eeb1efc231a38f1
dcee06ff1a26b616
0026230bd92c0fd7
18e8fbe5e5f0fc36
32fe22fd196c0929
fae9ebecf40deb01
3001f8092937d6f1
e308d72417e40b31
10f807310b1658ec
1928dcade2d6edff
0f19240f1f12eb06
ceefe7e1d91319fa
03eb0ef6bf29e1f3
d830fbe8fbf6d52b
08e042fa4522ea14
f6eed6c3d0f1b80a
350409ffee2918e1
d30bfcf408f1231d
17feb30ae12801e9
061cc3ff0007f1de
20e823dfcf1b1b05
14e7f50b0febc526
f80f1c42fa2ef0f4
ee12e02f23f6013f
06211904022709df
d7dbf3d0f904020c
fe9fde361b2508d8
b209e4edeedbd82a
1dfc0c1124f2faf7
e9d9eefdf705eaf5
07e042f94521eb15
f5eed5c4d0f2b80c
350309ffef2918e0
d40cfcf408f1241c
18e820182814faeb
1112fb10bad7f51c
38142aef06ee23cd
d1ebeacc00dd4d21
f704f41eec27eee6
cf0abbef11fceafb
18fefa20010d19c9
f00fea0aec100506
5a03f537c91511e9
ec01fedff7f1a536
dc0634e4ff2f0bef
faf1d507f4effeff
fced2c20c83f1032
c821240ceee7f709
1feaf4e0dc0b0306
16f6e9dfb6f4cf11
17e721172813f9ec
1112fc10b9d8f51d
38132aee05ee22cc
d0ece9cdffdd4d20
10f1080a0515ef18
ec21ede104e4d821
f2f5152eea1de3d3
e9f30dcb03e41509
1f2f082116f5f739
fe4b0408f110072d
31d410e026f11d06
03e2f8f90d12eae1
2de129111e3605e0
15d3f506dee8b25e
0f29470ce12115e6
f61efff0e4d2e21a
19d83f0a041e01e8
c8fc04ff1501164b
ff190c2cfb2115f5
b504e63b00c3dfee
10f1080a0614ef18
ec21ece104e4d922
f2f5162eea1de3d3
e9f30ccb02e41509
44f9e22218520cd3
b7cef0dae3f0ed12
2fc90cffda0a1728
de14fc0ff3f0b21c
05ef1a16181f1aec
e1fcfcb0f1dc002b
04fc05ed04210917
09f1d500f915181c
d2e61b0f152e0ce8
fdbef2e215abf6fb
08f10802f3e535c3
dc2bfa06e6dc18ed
fe051deb0ad615d8
e7f4cb161c1cfd34
08e70d0b29f3e902
d91dc4ef1ec11c12
44f8e3231a520bd2
b6cff0dae3f1ed12
2ec80cffda0b1727
df14fc0ff3f1b21e
1bb6040c032b29fe
04f8e515eec9e80f
fbf035101ff216de
b419ed08eff6f1e6
081517002d40fc17
f0260e1008e6e270
fe37000a08fdedfe
df060be61b0be104
2916023f4038fef8
e3caca10e6f0ece8
f9ec3a3d0d04ecdf
3d09e9d70df2d51f
2cee210cd72707ea
f60cdbf81ef919fb
2def09ee151eeed0
b919160c1c10f53e
19b5050c042b29fe
04f8e515ecc9e810
fbf0350f1ff116dd
b51aed08eff6f1e7
04ef1df90a30f11d
f7e4dd1dcd0206e2
3ce80de3f704d0e2
d52ef8cdcad52f46
1dd9fa25ee0e17ea
04f1d71ef9e31710
220b0e4ffe0f2cf8
e822d0e5eb11db21
021634efe3183aee
0c22350d14ddd711
2d0948fbff3c0901
06df29ea121bf4fc
fd04f1141a0af7ce
ff0de3fff3e3c93d
33012318ee3c36e8
d81bd9f0d7092710
03ef1df90b30f21e
f6e4dd1ecd0305e2
3be70de3f704cfe3
d62ff7cdc9d63045
09140c1109fd3fcf
fb01cde2e1e30344
180c0e121232d81e
e5ddfffcd51a1720
03d8f331f711f5f0
eaf7e008fbecef44
19052737e704002c
ed190efe1cf1fdce
09f1e7d82908e4e3
d4f3c82303ec2c20
420bf43b1d174ad3
da24ec22f5e02936
00ea1c0ce32714f2
19fde3fb1ae7f6f9
18ea3afb1e1b5ddc
e943e2fae8e1d2fa
09140d1108fd3ece
fb01cde3e0e30544
180b0f121332d91f
e4ddfffcd51a1820
0cfb111f1f31ef02
d41304dbff1b1730
18befc361c0720cb
36db0309d0de011b
e0e4efdbf008f8c6
e622e91407e6efcc
0c18001b062a210f
bdee07d4f0ec0306
532a371410e3e7ef
fb27d925f3c4e8ed
34f31c16291c08d4
faf0cd2507c7d718
0fd1201a05f904d7
ee13e7fd32fd1910
38fe57f7161b0dd7
19fd0cf80ff6c817
0cfb121f2030ef03
d51404db001b1830
17befd361c071fca
36da0309d0df011b
2fe1f9f221093403
18f2ebd2cfcac51e
f70d060821ff170b
cf312d0bdff6eb43
66e11a31ea28d7e0
1de7ccfd0106f52b
fbc925d2dd2aefda
e4f9d21405d90902
1bf721220528210c
d9f7f8d6fed50efd
f3d329f833fbd10b
0408faf934fb3123
fc183c03010e42dc
e61201d6fcff101f
34d920f2091613ea
eacd0205dd03e912
2ee0f9f221083402
18f2ead3cecbc51f
f80d070821ff170b
d0322d0adff7ec44
dfe914c52131c8ac
023217ebfcd8ed0f
39074c28fd35f316
ed07dadb0b3d0b1a
380619e60fff2e03
e801d6040fcf151e
2d050b171849faec
04e028ecc7f6e31c
24fe1f37063a0fef
de150c0613f6db0e
31f514f222080fe2
100ce70ed61ccb12
0afb2be811f521fa
eb15ecfd0ccfdd49
db0e0d1deef3cc14
da3ce2e903f11303
deea13c42230c7ad
033217ebfbd8ed0f
39064d26ff35f416
ed08d9db0c3d0c1a
2bfe0d03f7ec45cf
e9d5f50f14cbe01b
03f6f0fa11f9f60a
04dac904ca0c07f5
19effb1537260ce4
101febd904fd0218
3dfe0dfb110300f3
f3fd0bee0dda104e
f2f017092a2c4aee
fa2ede151404d95e
19d5ef3b19fcfdc3
db1ee70607d13ad8
0aee46ebd61aefd0
e91fef30edf30dd1
3af81115281f0401
01f8b7cff8d309f7
2bfd0d02f7ec44cd
e8d5f61013cbe01b
03f6f0fa11f9f60a
03daca05cb0d07f5
21f6f8e2292b1ce4
e7d2f603c8f92227
29f91ce0f91be6d9
fa11e6000a0edb0f
fdeb120f153630c3
1a13f9f611e4e112
fee7222006211aef
fd1308e8f7e3dd1a
22fa46cafa3a2ae8
e720e006b330f538
2a17e85ae233e10b
0202daf9e3c43c36
411120f9f6e3f71c
0312df05e20e27f2
00d23f2ff7020cf3
cf2219060afff2f4
21f5f7e32a2a1ce4
e6d2f603c8fa2326
29f81bdffa1ce5da
fa11e6000b0edb10
00210510e7ecf1e5
dfd9d427cafad417
fbd3e0e0051702ce
d8f4e2d105f32bc6
2609f608042de5f0
d356edddcdd8ee28
f2ec2df91a3345d3
0a20ebd815e8d841
1de6f4d646030afe
ea10c0bfedd8ef22
2ef838f2f00c2ef7
0002ec06eff80304
28f4f6e9de040b13
e712e9f9f9043a11
02e225fd370dcae8
0aebe4ef1ae9f22f
01210510e7ecf1e6
dedad428cafcd418
fad3dfe0051701ce
d8f5e1d105f32ac5
f8d0fd120e1efa15
cc04dcd2d2cf2a37
c7f014f20218f0d5
fb0ad319e5ebf8e6
33ed080c06d9f7d8
b7f90ff505dcf415
10d928ec101306e7
f0eecde31fe4c40d
0023381b2c0908df
db17f8f8b502bcdb
de061eff2fff0f1e
c72ade2f13ec1c06
2ff903251e1513dd
070fd6db06ca1528
0dec05dcdcdf07cf
f10e1f1313d71754
f7d0fd120e1efa15
cc05dcd3d1d02b36
c7f213f20218efd6
fc0ad31ae4ecf8e6
0bbe0d0ae209f1db
e02c11040fdbf3d9
e109fdd716e0eed8
fc16f31bd637151f
0d0b240f2a161721
ccf9e7eb06e4dc17
e7edee0e2de60cfb
bef9fe09f7b7f463
f8233402152e0dcd
be24cf0707cddb17
02ab4614e70e0cd0
05190b15f3caff00
0b160e1d2bf8f4e0
e1f3c0cbf8ec1504
33eefbdf06000306
fff6d1e6e0dc1a10
0abe0d09e20af0dc
e12c11030fdaf2d9
e10afcd715e0edd9
fc17f41cd738161f
09faebed143003fa
bd2bd4d5f2e41802
eaf4070d38e2f4f0
fb0bce02e1da0b2e
020115edfd0b15ce
f81dd94b08f5d41b
23dae808120e2bed
bdf6c5da0822eeed
070521f02419f20b
d510e70bf72f3512
11021606162a1dfa
dc11f601e82ac81d
f5270013012ee9be
e32aae1716e8f90e
17cd1215001feafb
33ff1fc7eca1193a
08faeaed153002fa
be2dd3d6f2e41801
e9f5070d37e1f4f0
fc0cce03e1db0c2e
10f720d9e20110de
1642f706f0b7f7fb
12e602131e281810
e1feb4f6dc16342d
ecd911c82e0f35d9
fad4d8f4f1d7e723
1bf41d23fb0b05ff
eff729c6f5e80926
45bbeb1d46ea2e09
fd0018e5120d0912
12e020eb1b3fead5
da0bbcd0f6d02a14
180010fa12f10410
de1aeb26f3c60d3d
f41b39f1deeefae2
f70aec1ff31f020f
10f71fd8e2020fdd
1742f706eeb7f6fb
12e603131e281810
e0ffb4f8dc17352c
21f50fe010f9f9f2
c5050705e6dbbb35
fa19180f37150a01
12f2f5db25ef07fa
17f266f90e2b24f6
f4302028baf020f8
03090e022a0013c6
0125fb00f4f5c30b
fcd8331dec0205e4
e2120006e0e8f128
f0ee2ff926f6f7d6
000cebc309d51d07
eec125e52c30dee4
caefa8c718fe0d1e
39f4f8f5f618edd9
d8102132181632f4
21f40ee010f8f9f2
c5060704e5dbbc37
fa19190e37140a00
12f2f4db25ee07fa
0b0b2e1dfd24e7eb
e5f2d53be3f32a11
17da1201000242ce
102ee7e3eff6072b
22f015020dfbcee8
fa2ac4fce9fad301
fbc32202fc090d16
e1f8982bfb13f04a
0d1d0ee6f3f426ce
01eb1204e6f615e1
e2e0df200513d9f6
e10d0805b6ddf207
1de2280a243306e9
e2fafdfcfacb0805
f9e0133f2056f3ec
c10e22230b37f42c
0b0a2f1cfd24e6eb
e4f2d63be2f42a10
16d91200000241cd
112ee6e3eff6082b
e7d831e5fb0231cb
e406e11a07dd0818
2ef63eb13a24ef03
f1eee3f2fae91ef9
29d4f3dbdbeb21ea
e7fee304d1ea5626
0ee906300f0b08f9
1919fececbf6ff3a
feeef216101808da
1f0bea0d0700f602
44f52545eb18f2c5
de2c0703fed5e22c
321a251148ff33db
f0f8bd13e6f020f0
f5c9fdeae4f6f524
0b0afefbcaef010f
e6d931e4fb0230ca
e406e21b06dd0818
2ef53caf3a23ef04
f1efe3f3f9e91df8
08f328e6280b3b00
f72cf3dfea31190d
41db2feffdfc30d0
130cd401d4d4fe10
03c0f7eeebe4e8dc
ff19dedbfffd023b
4aeeee2a1325ea12
ec00f71de5df4000
0a011f052cfbe710
1117b001e904f335
10d427cef40cec05
e900d515eecd2f06
1604fa03283814d9
ebed0bd6e6dae22e
dbf7f4f542ea19de
e7f1f50753cdf216
07f328e5280b3bff
f82cf2e0eb32190d
40da2feefdfc2fcf
130cd401d3d5fe10
0e112a180c2eefe7
e807d3f8f30e3325
1c04ed0e14120710
f332d1fd14f937f5
f211122eef181cee
eeefcf1207cffd1c
1ce70e1d54db0001
15fc0afbde1aeafe
e4fefb014a0fe711
b333f433dbebca4e
05f128fd111406e3
fbf0d7f50bea0005
10aaebfae31eecc6
d425c14119ebf8ff
f8e9f7c614fb11ed
f422e7e2c8e80755
0e112b180d2eefe7
e807d3f9f30e3424
1c03ed0e1411080f
f432d1fd14f837f4
2b33494b2d381ae2
d034021cdbee012d
21cc292bfd13e2e4
3fe9e10b180ded1c
10ec06d40e18f81e
ea03ffe3d824170c
33f2101f2705d006
0207e7fe05fd09ed
1bfdfbf904160003
e515eb0604db1f0c
23e61b04f91903b9
f7550e12d7d0fb2a
1cf613ccfa0529e0
260cf5edeaf2f1f1
f4ea37b82c00c8e0
120ce606e716c94d
2c324a4a2e371ae2
d134021cdbef012d
20cc2a2afd13e1e5
3ee8e10b180cee1c
27e20eec000ff4a2
f416d409e3dbf721
00f618fff53d21f4
fe06e208fd1f0431
1204350c240ae6f6
13150422ead82cec
0edb03f002fe02df
e22cded6d7f6d333
1bd019fffadef2fc
2621d513e1e11eea
fbf8f4cf0e0af51e
dc1ce912f442e4c2
1cd6f1f81e33e3ce
dc89d0d2da0ae420
13d90f0f0c30e4dc
001af8f0f0e6003d
26e10deb010ff2a2
f516d40ae3dcf721
fff618fef73d21f4
fe06e209fd1f0431
00290af1e71008e2
26ff2312e4fa0709
22d825d92832e1f1
f81ef502f908f02f
e9f13efc15050909
1b3fea10e9072a1d
eaf720124f04c8b7
d82ddaf3170d19f6
041132f22a2f45e9
f2e80d13d013e827
13fc161a33ff0ec9
ef00f6fde8f8ebf9
1bbdf4edcbfabaf7
cc16e902ededf409
48f45639001c08ef
f5370e2303c70dfe
01290af1e81007e2
26fe2312e4fa0709
21d724d92931e0f2
f91ef502f908f130
04ffe9bcf7e8cfee
23c2d535fafa2511
08d23a181df5df26
fa1f15c212ceef07
11c40902eef6fde0
0630dfe3e8e1f732
1be8fadfeedae127
eceff5e7fa05dc28
1af6460ef51bc8d2
00f4f51d040215f6
0dc629f04e2421d9
f415071bd4f4f22f
18ea1ae93a081dfa
f819ef00e4e4000f
091026ee482623da
d42fe6dbefe2103d
04ffe7bcf6e8ceef
22c1d636fafa2510
07d23b171df4e026
fa1f14c211cdef08
05d904e3e719eed6
e8eb110d1fd21304
fef5eb170dc3fdef
cd1ad230d803f8f7
48c4700b0f23f508
e228f04be00cd94a
30e9170f1418dfcc
073deedef0e8eef1
d9ff2b0bfb05f2e8
1223e411f0fcfbf2
04e1fa1e1ddfd7de
eae009eee5dee609
dd0028032f0ce0f3
ed17f8fcfb020df7
0be4f3c51e1cf1e8
12dcccfac5d9ef56
04d903e3e719edd7
e7ec110d1ed11304
fef5ec170cc3fcef
cd1bd331d803f8f7
f2ca1b0f18d6e0dc
ea2ce11ec1e90e18
050a3e14310301d4
cbd6dbe20cfdf522
41ffe1f31131ff28
ff13e218de46f208
fdd92bebf204f3cd
21f6040e060c02f4
3011100c0927f4f9
23122ceefeed2af1
11d94c06291bf8e4
e7fef8f9fd091112
e8d3f42c0e2b05d9
de34e82011dce209
20ed06d05a2f02d1
262dcd410102142a
f1ca1b0e18d6e0dd
ea2de11fc0ea0f18
05093e13310201d3
cad7dae30cfcf622
eb0015f4fc3609fe
dce9030bfcf3fd09
16c90b0bfdd0e7e7
1133dde6fd5a042e
20bf10ca3e1d00fa
35fef525e8f0ff21
12d6f019dc4f03db
c811000b02320d20
22fb25d5001a0be2
e32502da06f4fa1d
26d939f02a08d8e4
e428f02fd7f5fdf2
e30aee1d212cfbec
1f0bac02bae7f11e
1b16041f1e08ca0e
15fcc022d4f71111
eb0115f3fd3609fe
dcea030bfcf3fe09
15c90b0afcd0e7e7
1232dde7ff5a052e
05dc20273f0426ec
00181327f4f90402
f00301f5120edbd2
f4331c1002381d0f
2ab032e9240618dd
02020509f5090efb
fd1f1fda0d13e8d5
d619d1deeb0125fc
35f3ecbff6343743
c9fddf0801fee832
01fc10141ae8ed17
0c0be50e07052f39
e2cd140e004ac2ea
0413e4d2dadd062f
16f639c3341926dd
1a0fd4f5de041427
04db21263f0325eb
00181426f4f90402
f00301f5120edad2
f4331c0f03381d0f
0d010af1ff0d0d0c
011ffe1516d92231
07e9ed07090420cf
03f0d8450be4db16
dbd4f4ecec301fc4
e21af902b5131806
1a25072c310df3ff
0217ca04f711360a
19f8eae124db15f9
f92bf504f10e0708
1ada3cd22ff3b814
19f9d7ffebf4275f
23ff0cfe193301e5
df16bac1fb00f3ea
24cc32e34e0b0af9
2c3e010105fa2b16
0d010af1000d0d0c
021ffe1515d82330
07e8ed07090420cf
03f0d9450be4db17
17c7270f3dd2f0f6
f6fffbeb0efcc019
0bf0160345180ddd
d2fefa14010b151c
e0f82eefd805cd11
d175fe13f2e92622
1acbecea1606fe0e
e8e9e808e332e600
1acf2e0d141201de
e113e628fecc1f1b
0affe61658401be2
f71cdc1c07cf4113
f5db19e128f6ece2
25e4c809e5fe1118
ea1430f71a0c08fe
2b03200b16171027
15c7280e3dd1eff7
f6fffaeb0efcc01a
0bef160345160cdd
d1fffa14010b161b
04ca1d152d0aefe9
10dd03fb04ea4fcf
facf061026caf3cf
c131ed262822eb12
17eddecbfadefc04
0a1cf3e8e322111f
d3fd3ff3160100e6
00070611fbcbe132
f9d3211b2c13dc0f
b8f61ceedceefd46
240d45e1261602f3
f926d01cf6b606fa
eb120ad72cf7fc04
0004ee14e4f1f320
26c11fda0b02cbd4
2123dfefebdcf915
03ca1d152d09eee9
0fdc03fa04ea4ecd
f9cf061025c9f3cf
c232ee262821ec12
1fe220e20be429c8
ea2f0c04fd383b28
13d417fe2623f801
d5f0f81adace2c3f
e0a5ffb547e6f2f6
df35c5f6f1071c05
dd071bf319f5efd4
2f02de2408dee012
fffb21dde41714d7
dc21d010e20113ff
08f6062124ebd5e7
d206eb0318c51be9
f406f92226fcfece
01c41900e9fd07f3
00f2170705032613
0d4ae802ced51500
1fe120e10ae428c7
eb2f0c04fe383c27
13d317fd2622f801
d5f1f81ad9cf2e3e
06e4fdcbeff50fea
eb2fd3f2ef19f61c
08ec15174de9f5f8
f329de17f2120429
afdf0cfc3cf7fd19
c3cdf9f7e3be180b
25daf4effdf01efd
0001d833cbefc605
f60e2ce40819f1d5
f01ea813ecf30f3b
ccdedf010900eed7
021ae31409ef2218
37f71b00d305e9f6
0dffd9e7d8d21ef9
2fc8d7f8281fe401
151b0915e0225015
05e4fccbeff50fea
ec30d3f2f01af71d
08eb16174ce8f5f8
f42adf17f2120429
1bfb33190b0d07e5
200e2628fdef150a
fe1b19fd3d0cecf6
e604e8f2d8e3f03e
f9cfdff035fc15d8
1b0a2136c3d40410
10d208d41f18f3ec
e808d6ecf6050bfc
fd023a0102fbeef5
f717d1e4f60f34ef
0bfed8c2091af2dc
e3feda00dfd02d05
18e21c061dd4faed
f22a96e2fe004303
e4b9e9aae30432e0
0936eafffe47040c
1bfa33180b0d07e5
200e2728fdef150a
ff1b19fd3d0becf6
e605e7f3d7e4f13f
05ff110f3a1b21de
c2e4e533dfeee33d
fdc4262112fae3e8
f90df0e81df4f819
20cb30f33f0e2641
f025dad9e7150fb2
05d90cd500fcebd3
f902fed8d6ea1379
f2df01cf2a13e6f8
1e100020e739270a
09d20af4090ace06
042afc1c00e2101f
effa220017f200f0
0e04f71c1801370d
1b02eddc1f0b1e06
1a05d831f3fd382a
05ff110f3b1a20dd
c1e5e633deefe43d
fcc4272112fae2e8
f90df0e81df4f81a
09fd24e80f0ebe06
d42121ec25e4d9ec
10eee1e71211e118
f41dc929e8e72a13
04bb2519370a33e1
c923e021dbe2205b
eed8320ffaf7daee
082dc919ca0df504
1d0df5112bed00e4
e6fa230d18f80414
ed062ef513fc14f3
07f8bae4f7f0ff35
d9ec05b906e8af0f
f9080f25e81d0507
d8db03df19ded0e2
131afcf5bce1e516
09fd24e7100ebe07
d52220eb25e3d9ed
10eee0e71211e218
f51dca2ae8e72a12
1dd948dc3d02f9ee
f40f0ceebb0c0306
26fe2a072be01e00
192e01e80fc50b01
d10d33e33003d1f1
0d10ed083013e80c
0107ecfef10df4f5
00f30854e5e1f12e
24fa36f939dcf0dd
3d09e925c9da2bf8
eef3f5f2f914f2f7
0722dd1be3350c2d
27cc08fc06ecc5fa
d34ff8140115280f
33edef1f0820fbaf
2a23ec12f2de07e2
1cd847db3d01f8ee
f5100bedbb0d0306
26fd2a062bdf1eff
1a2e00e80ec50b01
19f83be0311122ef
3351fbfe07f1e903
f6d2f20efbf0c0f8
2c0f043fa4f51518
4101090403bae5f1
0f18dd2feaf90200
eb042be60d32d1d2
0213da26f5fbef53
f51a15230a1e18e3
bd1ddd3f06f119fa
2fed43024133f60b
f808e705d30d152a
00d1f7fff0d5e811
f11f1b04dafb22fd
d4eaf00f08d9daf1
01120b07f5fc010c
19f73bdf311022ee
3550fbff07f1e904
f6d2f30efbf0c0f9
2c0e053fa4f71518
fafb20d95fd6ecec
00fedb29e812ec27
10f0fce815f0fef4
1d50dff1cceb1a00
14e4f7fb0408dde1
e906f6da0bbf1915
f5ea10ef471f0bdf
fe35050134c41dd7
f2f40dcd2f080dce
e0f7bffee9fa280c
e2c6082404dffa03
2016d235d42f0f18
d60744de0f090dc4
ea18e223fd181fe8
20fcd8f6d4fadbdd
dd173203d8050cec
fafb20d85ed4ebec
00fedc2ae912ed27
10effbe814f0fef4
1f50dff2cbec1a00
2bdb20b3db14d7f5
1c10fefff2011316
d8ebddc92c092a07
ff0ef8f80ad51d0d
f2ef02e83ffca6ed
c63cdd06f31ef9d5
e0f3fef817dedfe6
08f6da15ecf21e0b
fff3ee0a1ee317b8
0029ee16e7091333
cdf22b320919efe4
2c18d7062618f618
1dd9f31827eee5d4
e025df35adddf71e
0f1afd041bf8fc1e
d51ac43ce3f00fe2
2bda1eb2db15d7f6
1d10fefff2011315
d8ecdcca2d082a06
ff0ef8f809d51d0d
14041dfd3d2806fe
1018d353f4281fe0
0ceef1e61822dd09
0d02f2f1d828020a
15041c330d0ad507
2531cf27a9ce1035
03331ff62200e2e5
1828d8dff53f2014
fae00af21afb06fe
fc1afd151b0d1206
efc9eedae0e840db
082ee23ec30afdff
fbef1f141e06e3c8
00f4f503daf62624
0ab7ebd1e335edd7
ce17230d0f0c1df8
14041dfc3d2706fe
1017d554f5291edf
0bedf1e61922de0a
0d02f2f1d828020a
03eb350b29f2dcf3
18f1fd26fa2a3229
fff916d10322beeb
e91e01fc0bf725d0
14c30f090fd8dac9
f4031236ebd1ffdc
db12f4e22feac5fd
d6190326f322e74e
14a322d9ff1304dc
0043cedeb104110b
cff62cf71107f5e9
0e2cf8d0dfc9f622
fcdc0cdb16ef0106
ecf40a29eae81ffd
050439e1f6f21af9
23f01ff8db19e4fd
03eb350a29f1dbf3
17f1fd26fa2a3328
fff915d10422beec
ea1f01fc0bf724d0
eceb03d22c12e0db
eb360e29e01a13c5
dcf0e40728eeed0d
0e3a0c17f610da2e
e6fb2422ea05d5f9
2604e723cb04faf8
e0ba0de51ad1eceb
f419e025ffef0733
ea083df71bfefd3c
111fe62312d33afb
06e5ea161f17e7cf
d62ece22e32b3b2c
2a0500281ce00eb5
0fdefd0af5ea1c21
260d0de120032d24
e025e420f6e62e20
ecec02d22c12dfdb
ec370e29e01b12c4
dbf1e40828eded0d
0f3a0c17f710db2f
1de32819320c14ec
124ed401f2ef49e4
ef0e1ddaecf104e0
f40bd0e1a9dde927
0cf0dbeaf0d924dd
f7eafa12fb220bf1
09c204dee004d4fe
db21022c1cfb0e14
cff809c122e805ce
060bc8eff61a38b9
e9ebfbf82105ecf2
1fede02a060f2851
1be5dcde2816ddc6
f2270502d7f30e0e
f8e506ec4c05ea19
2317f009d30316ee
1ce32818320b13ec
134ed402f1f048e3
ef0e1dd9ecf103e0
f40bcfe2a8dfea27
d5fa02d63213d712
1e1f1d08fa04122d
12f1fdcb23f903e9
f5fcde27fcfb11fd
f6c4092fecfcb4da
193118ff16090bdd
19190bf127140dde
1820eee7d80dfaf0
19d604b5ff2a0c02
1219eb37eaed122e
27e92eda17ce05f8
d30bdd00ee3ae308
e9b211ca2000feec
0be8f9deb5f6f32e
e9e825e6e3f8a2ec
08f5f2e5c40d4aee
d5fb01d63212d712
1f1e1d07fa04132d
12f1fccb23f902e9
f4fddf28fcfb11fd
e5e80bcf1f43e0dc
1b4705edb500faf8
f3dde1ec2eb9fc0a
0520f909ede52705
e204150b19fbf8b3
ceffcf1a11eafe08
e8ec21cef7f5a8f6
e905f626dffa1a0e
fb0414eb2018cef0
1c18f2f4d90e151d
120434d248edfc07
d705d1ed10f5fa4c
f3fbfbf0bf1cff46
f8392220f02af70f
f9fcecef1fcbe2ef
183bed0cf01efbee
e5e80acf2042dfdd
1d4605edb502faf8
f3dee0ec2cb8fc0a
0620f909ece62704
15e2fee231f1d5f4
0916e216c1ca20eb
bccd0900f8f3d616
f921f323ee2627ee
eeeaefdd17d3ecd9
e6fad113bccc0deb
1e24fcf42be727e7
f818f540f41f0b07
e8ece40c0d2e13c8
11f10ffcd8ef2508
031e0ee6e521d00d
fa12d0ead8050f08
e0ff0ae2edf6000d
f059fa09e421413e
eba81000120818ea
050fd82824460132
14e2fde231f1d4f4
0a16e216c0cb20ea
bbce0900f8f3d717
fa21f423ee2626ed
29d217d758faefe5
0f31fb13de22032f
e2d2431403edf531
e60215e9f200e30b
f20702ec0ecbf9e0
e615a30cc3ec2537
f738dfd410fbe6ff
0e2d1f08fc0cf6f4
e0e21dfbde0bc214
db1ed828f5df3bf9
cbf404df031ef2f8
0434d22ef4192edd
c4ef22f71af1eff0
e80a0ce2ebf70e2d
0ffce9c505eee2f1
15163818d202ef23
28d116d658f8efe5
1031fc13df22042f
e1d3441203edf631
e60314e8f200e40c
f3d7dfd135f7d00e
0b290c331ae20b06
dbfc360336e9ecfb
0452d318f2fb1efb
13f9fcf12a281eef
13ed0343ff311612
2afff12e12fff6ee
11021bf510f9f40b
0ccff5d31efcbc9e
1a1ef2f2cff5fa1e
0afd351713da0d01
2afc15120506df06
cccf2bdeef0aeb06
0b09f125de051ae2
29e51bfe1ed5dbd3
f2fdde34d91560d8
f2d8ded235f6d00e
0c290d331ae20b06
dbfc360236e8ecfb
0652d419f2fb1dfa
e60106e101dfcd12
2225f3ffd8083f16
1dac20bd00c908cc
06f0f90bd7fbfd14
04e4eae30ee8f3ef
1a08ed21e2e4fdd1
141005d6111dd107
1fe2f0febe0eeaf5
f6ddefe320f3ed1e
02e5222046210a03
f0bd0014ec19c104
071cda2009de1d15
09f0f8132df8f2ad
3444fbe9b92f3e11
22ea24ec070206f5
f70fcb27ccfce314
e60206e100dfcd13
2224f3ffd8094015
1bab1fbcffc907cc
06f0f90bd7fcfd14
cec90efb19f6ef27
da45db2509e7ee14
e713fcfd17f5eaf5
fa1835fbe91f04f8
edebef030dcdf724
f8391403d7f4042d
1dddfcec2c3aecfb
43f7e01be6181c45
f5ee06f1f914bcef
34f2fd0c070cf8e8
11f820c2e6e8b2fe
140a1a3cfa1b042d
ed224aea64f10dfe
f90be0f60d281815
40d11ff81d02d4e5
16230132d3f614ed
cdca0efb19f6f027
db46dc2508e7ee14
e814fcfd17f5e9f5
fa1935fae91f04f8
0cf422eed4fedcfb
f325e304d3300cec
e3d305f62217fa09
f4d5f228fb3b07d7
ead606b513f313c2
07ffd6fe0e283912
13dcf0c014c5f1d6
eb0e0df41ae91bf8
da05e9050bf0f706
fa32fb01e337070a
d6d625e9fccc0c0d
0415f129c3d43c10
1ae8efcb3912eacd
dc1ae5fadddf1826
a7f7fc0a4621e328
29010d10f4d71d18
0cf421edd4ffdbfb
f425e304d4310bec
e2d405f62316fa09
f3d5f328fc3b06d7
ebfaee27011e07eb
fd28ef270028103f
fb08f0dbead6dd04
12e9dfeaf20b20dd
e7f920fff91c0ee0
21e81032bdf71622
fd0708d2413be2da
052ff42b040ceff2
07e4402242e6b6fc
204e1f2ceb1818f8
b0cf10e819f1f00c
f73e241a113b2629
31ec1ced0be4f7e7
120f2025bf071ced
fefb1aff01e9fdfa
dd0ae228eee818ca
ebfaef27011d07eb
fe28ef270128113f
fb08f0dbead6dd05
11e9deebf20c1fdc
05cdf5f843f2e823
124c1543e514f72e
ea1ae8f7ff08ec0e
e601e2ffd00719fa
fd01c50017140afe
cbf2f1fe0f1d3ef2
f8d2e6ecdc10eaef
2319f711080ddd1f
ed00fee13919fe0f
1df3e8f0f7fe36f5
08ca0ed20fd8e601
1626d74aba16360b
d3f410222ebfc5b4
f535bf19f8f82015
00f706f6e1eef9e4
33f4e43fecfdefe1
04cdf5f842f1e823
144b1643e514f82f
eb1be8f80008ed0f
e602e200d00819fa
f4e31fd01013e6ec
de12fb23d03111c2
05e2f0e71ee80d24
1e2bfc4211e2f917
0f0d210bfee8f412
162be6d8cc00371f
fc0b0ac3e9d80126
1953f02efbe7f3e2
0e0e161209d40912
0d090e1ee83d403a
01f502064b19f8fd
ef081405cf1ff744
03110ff511f7ecc6
151c0328ede646ea
bafaffe5eafdb9ca
34290e01f1fe1f05
f3e31ecf1113e6ed
de12fc23d13110c1
04e2f0e71de70d24
1e2afd4210e2f917
