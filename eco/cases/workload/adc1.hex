32fb232eef1a41ec
da1ce2f2f203cc16
0617f70cfced41f3
e5ecd4ee1f02f010
f9fd12e7eb360cf3
f0e60ad610e3ed27
f4f4c1fde4f500fc
a402cefbd1d1f2e4
1a0a363008eddff1
c7fb13ea1acc0e2a
e33e421be400f32d
dbfe01e0f9eff0eb
09f5eb1922f2f3fa
2ff7d90003d4f219
0f30eb13d7243bcd
0ef8010705d2ebff
0f2af51415050221
dff1e5c4009a0f26
0a18082d0b36f708
c51624dd182fee30
46db13efe51f24ec
e4d5d5cd0e0ae851
101ce214f9d7e9e7
01cae0f418eef1c0
24fc1f20033240f8
db00dff8230bdee6
18f313ed022936fd
3be901bdf604e9d5
13d1e7f4fc1a14ed
d0e8fede25e1ea22
f5f613ec041117e7
0ef9010708d2ebfe
0d2bf41414060021
e0efe8c3069a0d27
0819052d0836f608
f3e9f5fd15d2f641
4150da23023e25ef
07d906f637d0ebf5
0ef926f8f616081e
ee2614e9e703d54e
13de2936e9462700
f1def60b0d1113e9
28f4130d03fb2f19
d1f9f8eefcfce7f7
1f00e6f9eecf10c9
ddeef6c01012de0f
28f1260c11f70f0a
421af5e90ac5f314
e4191d180431e24c
d4e620c827d5d629
14190f0804010dfc
f4e8f5fc17d3f340
3d54d821ff3e26f1
09d907f73ad3ebf4
0ffa27faf516061e
e2e00b30f9eff613
3e01f249f10658f4
f22d201af32ff900
06edf0e3fc2a2c06
dfc6e8d7f4d9bdfd
fd27080a1813fa00
2afec8c3010de904
19252b23fa03f520
f0f303c4f8e99803
f8fdfc18d846f2ec
e014ee0631f3e628
1a0a2911e1feeee6
12ea13f7feeff00c
2131e5e4e604f511
ed1100c019e3f309
44051741dd46f1f7
e4de0930faeff512
3e05ee49f10558f9
f02c1f1bf12ff9ff
07eef2e2fa2a2c08
cbe5fbd217f9c60f
35e40d08ea1208f7
b3d312c9240bcdda
21f90d4a0819f0c4
e2f1df0f36b00c05
2405e2191d2f3ae6
13f92300f2e9f2fe
172a29e5e8f518d9
0ceee210da23f720
14f43d1ffb3708f0
04d2fffc18e909ff
01fc0029d6e44b20
03f90fca14e8e7fa
00b9ec16ff0d14de
dbdf1a04fae608d6
d535151eea1b1529
cde3fdd217fac50c
36e70d09e91108f7
b5cf14ca230dcfd7
22fa094b0619f3c4
16f3ede7f8c9f103
280c2f03e6fdfa37
f9e80217f9df2bfa
1113eefad8052303
dfdcc0e23ff00e10
28e11a32f91b10e7
f5b8eefc01f8ee12
1218e609f12f2de9
f61105f8fcfff311
f6cff6fb0cf90805
070237d0f0f21df6
1b052414ff146018
d21a11e503dfa425
2c60cf3ad829290c
0700fd080d2706f1
1b121457e11632d5
17f4eee6fbc9f102
270f2f05e7fcf737
fbe80117fbdf2bfc
1014eff9d7032305
f2eddad6fdceb9e8
042a35240249e4fa
3117f9e7e1f0ec03
290c132edde42cf4
edf7f1ffec151ffe
ed3ae407f7031ce7
0dedc2dc11eae1ee
2c1b1816da3624ff
eee21ef11ae82a30
230eea2de72d22e4
08d32de311f2f4f2
3dd20f3705f02b25
cbfc0aec4014030d
17efd5d9ef3f4717
e7270b0cf30e030a
0e3df901def930f7
f3eddcd4ffcebae4
012a3327fe49e5f9
301afae6e2eeeb02
280e112fdfe22cf6
f9231cd517d0091f
d9324ccf0af8f923
c9e0d7ce0ae80cf5
02f2275236fb1bec
191933de2a0fdf2f
0c38e1f0edeb31e2
e8def8e510c1dfe4
1efb0e0f13094bf4
d9e80203eaeddaf1
18fce52cdce80b25
c5e4fc150d0ae307
f4f40b1bc0161117
e9eeeced3bcc09fc
1b17dc10ea1539ce
07e720e41fc7f5e3
1c1f0c23050ef6fe
f7231fd719d1081f
d7304ed30af9f722
cbdddacc0be90df6
03f2235436fe1cee
f103fadef8fce1f2
28eee131fa265217
ebcae0ec0507dbf1
0acc1714f1244033
f9081e191e04eb23
1a0a07f9e80d2ff2
f8e8e5b61bdf17e0
2d311af8e615fae7
c7ea15e9e517b512
d61913f01efd0af4
0ef914d619f02401
15fffc091416e432
ec1d03c728272536
f3480a35d4471d06
04c62c0722e6cd13
231a010fd11e15f3
f103fcdef8fce2f0
28f0de2ff826511b
eec9e1eb0407dbef
0dcd1615ef243d36
eefa2be8fad9e3d4
1145fde9dd05f5fb
dea5ecb51df6f012
edf4fb20e906f1d0
e311f3ef1d11dc09
0e222738ca231ced
dcf0f5eef501d6ec
df1207f0ec020fde
fbf50cfd1ec0f2ee
feccba57d224fbf4
e6e5fc0719e4e7ec
07edf4d32124170f
abef4ac6f9e3db14
1a1f321714fd270d
090cefe62a21e0f6
f62b260508f51b2d
eef92ceafdd8e6d3
0e45fee9dd03f5fb
e3a3f0b41df8ef11
eef3f91fe805f3d0
0eddd9f40410e026
dedbeb3c0f11f20c
ecf208f21ac2070d
162f063eede5e908
f700f6ef25f2de02
0f0003eefbf52c1d
edd816c14afd19dd
35fa1c1ff2e523f3
dfe716fc100be7df
1214f1ee1b02fbed
030ff50419eafa1c
02fad9fa191e4312
fedc29cd03f898de
08e01c39e9223ff1
e095faf238fd0cfb
192500f8e06a08fc
0fdedaf20410de24
e0d9e83b0e12f20c
edf109f21dc4060e
1430033eefe4e806
d607d9f306e4b3f5
051d500adbf40ae3
0838f4dd01cc0624
1e3412d6f6f04219
fff9f7e60cf2fdd4
093e1423d6fdfe2d
dee90e181e03071e
190e133aca1930f1
f1ff2be3f6e6d808
2925f60af20c1509
2ede3ffd0932f50c
f440f2290d1b2402
ed231be309fbf0e1
e8cdc90f0f140f11
08d0f8dc1dd713f6
4534d931c51c15f6
d505d9f108e4b3f1
041e4f0edbf20be3
0538f5dc03cc0524
1b3514d7f7f0411d
06caf00a0401cd21
f104fc0b1a1d1021
e9eb10d724d3c819
1830de2706ef2d0f
c5ccfad20c0630f9
18f1dd1a20eb0a0b
c502f6f10dc7200f
ee05f715fa3231f2
2acc0bc34802f00a
0dfefa1aca03fef7
1203f01c4bfad8dd
eef9e124d7392a14
dcccbff517f2ddea
0608f0d90e041b03
e01311c3dff0dfc2
1324f90bc6c6f2e4
09caef0a0401cc1e
f103fb0a191e0e22
eaea12d826d5c716
1531dc2507f02c12
e8ed44f60d04c909
3713f40804dcf813
d9e01ab3080ed7fe
2af0040dea0f12c7
0be711de0dc5ef20
fa0a13f9aec5f624
07d3fdf61cd4bcf4
f207143a0efc3833
f00406f405d0f7d3
e910f9ce0028032e
18cef3f70acfd5bb
3316e32ac3f61be0
e6dc14f4010c092b
e0fd14fe03290cf3
caf7f9d0201af01e
e5180630d61ef11b
e9ec45f90d05c906
3616f30806dcf713
dbde1eb5070ed7fc
2af2030ee90e15c8
c4e6d319f7f3d1f3
07ef1f1fe4f92cd9
000725f017edcce2
f20a1e2ac0ebe2de
17f0060a08ff020e
ff35f92809041003
18f6f0fa00df02df
e40ff045cd16fa30
e1ea33c913d8e113
35030f36e13f0c36
b5f3051a17febd05
0d1b02ece9000f29
01c13bdb18ed020f
240adb0dc7ec46fd
3102f7d9d318cffb
083dd9faf302d30c
c6e3d216f8f3d2f0
08ef1d20e4f82edb
000726f218eecedf
f2091c2bc1e8e3dc
e30ff4dd35e7e325
080ef80bda0d0bf1
01c646c034eaf2fb
19edd9f0f5032606
fff303fff7e9eaff
01dbf212f41844f1
e7cbd6afec19f010
161c0e10c601112b
efe6eff539d8f909
050b212d19e84241
3dcc1dfd06dbf4d6
f9150d1a0d0c1218
f6e928e5e127f333
041ffaefe24bf10e
06d4411d321cf2c3
35070f20d8e1eb07
e30df5dc36eae223
070ef70bda0b0cf2
05c649c335ecf3fa
1aeed9eef5032608
1bfc20acffe6e2cc
0b1fe738021b0714
e3de3a2509e029da
2beed5ffc11f1c05
fd171cbc120f131b
3c0d230f0e325402
2aebe1f310011add
f810e01fc0ffeff0
ffe3ebccfeefeb00
002ef7f7df071ffe
17b108e90cdec20f
0cf417fffb2202ef
f8e6090cfb39e3df
0b030f0b04eb1613
190013fb501abcfd
3543f907d8e41711
1bfd24ad01e6e5ca
0a1fe536011b0615
e5dd37280ae02bdd
2cf0d6fcbf1c1c06
ccf7f5f825eef0e9
f011060be2f92302
eae92ae9230fe739
151f0af6172c2802
23daefef2ff3f815
1e0fee352c3217fc
e40729db082aeefe
ec35ed0ecdcb2317
f6d506fd152701f2
4e40f20efa393649
00f5c7b9eae50be1
ebf50026d1f52226
faf1080222ff0bec
eaef1a2ffa0ceef1
def93a0e22f9f8f8
b51bafeec91e2416
cdf4f5f726f0f1e8
f010050be3f72304
ebe72beb2211e438
14200af7142d2804
faf5430ffbebffee
f017f254c5ee202a
c71f100c01e5f2e9
1433e809ea0cf1fa
10eff3cedc12e60c
09fe2025e9004cec
0ddfe5d20103f7f5
de21ec0ffd02043e
0029fb35e9f1f02a
0709e5e8f91822dc
1bf414b82e090b05
3010021ce22a1647
edb31abe3815f101
1426fefdcd1a26f6
13fbfb0e32f912e0
0a4bd4fdd8dd2834
fbf54213fcea00ee
ef16ed53c6eb1e2c
c51c0f0d03e5f3e8
1134e808e90af1f9
f3f04a0ff80c0702
381fdc38d5df04f6
00e51fef262bed0c
f3270038035cec04
0e0b08f3233aeff7
01ff2009d6fefe2f
f0fa10d836bce3fa
f701fd30d81b1dfa
0bca0ef8e912d036
0546ed0513055516
fbefcd131414f4d9
e4ddd92100fe322e
d49b16f942f0ebdc
14f001e3dc0c0b2b
0de6fbf200ff10fd
f103ec1df515f717
f4ef4913f80c0703
3622d936d7dd05f6
01e520f1242dec0b
f126fd38fe5ceb03
dbe3fcc009da07f5
e4f2f306dffb0d25
0c0a1e05301ddbe9
0900f1e7ccd2e7d8
fd0916d8181be5c8
fe33be33e60a1814
f50afb1f0e00fd39
eb32f6142704fe0f
eef1ff0af3d922f3
1a1ce409f43bea0b
f7d7f1bd2f03cbbd
e9250228f804001f
191319db0ef7ec05
012d16e0c6f4fb3b
ccd02bd718fe8d16
ea33fcf6edfa41fa
dde100c00bdb08f6
e5f1f305dff90b26
0c0b1d072e20dce7
0901f2e7cfcfe9d7
18caf2f1f508f6c0
01fe09190a311704
05e716f10611d2f3
dd42092dff240c23
e90ced0542f425f9
f7ee0a10ebefdf0b
f5e40de82f29e1f2
38280118f6e71417
fbf63cd829aefde7
381ec3be09040bfa
d7ff13032ee8e4df
ddedfa4722db2342
f5d504f55a0bea0f
0e2bf4fe0ae12af2
29ed24e42719f21d
cd1acd09d91619fa
1accf3f0f407fac0
01fe071908311705
07e817f30511d3f1
da40072efd240a24
f6e1340ef0fc02d2
e739d752dc1eff16
10e0ebbe14c9ffb7
2015ee05cffa4e2e
f9f3d5ea1c2925c9
e71cf223d111e7fb
f1191c03e444a8ff
132ad806bcf62b1c
e8b11e0804f3dae7
f9ece316ef0efb27
12e00cdaf61e1e29
f006ffdddae31300
f3ed18f71a0dfc03
1beee31efe0016ee
05e6ee221cdae4fb
de09040fe61b14dc
f7e03311f0fc05d2
e438d350db1cfe16
12e1efbd17ca03b7
1e16ed04d0f74b32
f8dc2bb3de140d1b
f71ae104e1d22e51
14d7080a0c06c9f9
e403032ad90f0218
e5010df33f0df2ee
d500d8e4c5e4030c
f1efde23eb09e0ee
0706daf0e90d0d42
19090c000f0804fc
d801ff51be1510fe
e7c002d6310822f2
fb1deb1bf73126eb
d2e520d3f605d2fb
200bb5e4ec0a0ace
e4d701e73ded0ed7
db2b1cf02cff0e3a
fadb2fb6dd120c1c
f619e102e3d12a53
16d8070a0b07c9f6
e302012ad90d0118
06f3d0e5fbedfbcc
ad09b4fe151e113b
20d106ff0bd7f627
00e9cc10faf02f14
eb08d8c32347d7c8
f02af30a05fcef29
d9e60a0a4313e6f5
2102ff07e414030f
39dd0cdc231421fa
2111e514d2c4fd02
0cf939e00909f8eb
f604fa18d6f00120
e4d722ed190ec91a
cd26c1f7cb442219
d0caf6090ff7e2f4
1b1ffef20903f5e7
07f3d1e3fcedfecc
ad04b4fa131f0e3b
22d306ff0dd8f426
01e9cb0dfaf02e16
06f104e2fff8ed00
083ac2f7a5d0e9f8
f8e62d131f0c0fee
122d19cef91f03e5
1fe300292113e9d4
340414efd9fff337
08f72bb3fdcec1e7
150ec200f7e7271d
f2ebedcd1726f9f6
dbfb3113c30cc90f
fdfb32f3fe06ecf8
e6fc0314f91a1f17
f8e820ca1a01d5f0
dd14f51ecf230ff7
12d1fbfddb42e9ed
e615a71e02010e38
07f105e2fff8edff
053ac2f4a8cbe9f7
fae62c151e0e10ef
102e1bcff71f04e5
06defc0b04fe04de
0e290d12fd071f3b
efec1bdc09d004b6
23180316f1de2310
d6e5fd071811f0cc
f016e90c29d712c8
ff0fd60a13e30525
b022d72ebd1c0223
09f5fcdd1c0bf8e6
e7db071d14f8d7fd
ea1d4add1922c1d8
cd42dbf9c4080405
fad205f60b1721e7
0e14b7d6d4172d23
0cf106f62b15df01
e42bb700dfe00dea
08defc0b04ff06de
0c2a0c13fc071c3d
f0eb1dde0cd108b7
221a0217f3dd2212
15e322d32b26f9ea
1c130f2a15d41143
5bd92a200d36bc05
08de04f6bdf21306
f4d83ef11ff31ef1
4717ee10f9fdea07
03dd2f094a47da11
0a0be5f9f102230f
001108fa1df7fe09
c9fee26010f1f718
12d01b11f4d9dbcf
151605dcfa1e0f19
23d0feddfbe2faf4
f12deaeadc0d1319
f60d0be5f7ee1bf9
f01d0b0fb8faf22f
16e424d52828fae9
1b140d2a17d50e44
5dde29220a36bc02
09de05f6beee1308
e71506072108ffad
e303d803aaee160d
fae6f70c16c4ef05
ee26092f0bee14ec
02d03d0304143bb8
f414fb28e4e711b2
0de50305ec1eefd4
f6edede6e8cafb3d
fae2e5fede15f3f5
021cd821ddd60d33
030c23fa101af9c9
e317dcd710200b1d
fae008151705040a
ea2ec72cd34921fb
0dcc26db2dedbe10
f9fbff30d9e6e910
e6140607200a03ad
e302d801abe9150e
fce6f70c19c5ef04
ec2507300cee15ed
06c2551c12f9e7e2
f708f8c9dcc918ee
3e0ffcdb0cfb0318
0f3a16e3c0bd2115
26fa0e0d111df7c7
eb1acb1ae317f741
d4fe4dea182ff0ce
4e22f30b16030314
12e402da22f6ea05
c5f9d80a12091414
fbb41fc4f50a04f8
0a1efafbeb0510ef
1dfcf1c928f1140b
d6f2ffd40011fb0e
dbfc1ad81904e8d9
e0090305d5f9ea39
09c2542112fae8e1
f708fac9dfc719f0
3d13feda0dfc0218
0c3b18e4c4ba2017
38ef17e23e13f4f6
e1220925dcf8e22f
00ef17afd5291403
eb2bee2b07f7391d
eac11f03ff1dd9e0
22e10201dd1d142a
f80a42f92020f6d6
d70d16eeed01ea09
0c1cdb120a17f5f6
08fcb204e1fc2248
e1d0faff10faee0e
c246dcdedcfbf21e
fce93b160dde1425
013ff31bbbefd239
17032cfc13f8de08
f7f203e317db1efe
39f218e33d16f5f5
df200726dcf6e02d
01ef1bb1d3271404
e92aec2a08f73720
f60f0217f22efed5
d742ea0df1f4fd13
e6f1ecea3cf7d6ed
1b26d011cde6250c
27d11b09222f15f9
f0db0a1220eb0632
18e84adb1fe501eb
f112f010e63ce329
140220f707d73020
e22516302609081d
19f01315130e01f3
db5bf710fabf180f
fe342b122506e9c8
fdf0bb08eec51707
17d106fe43dee20c
2e10f9d5f9d00123
f50f0117f02d00d5
d340ea0cf2f4fc13
e6efeee93cfad7eb
1927cf0fcfe3250e
2004dcf62cd706e9
104503fbe2ec2b18
0408f004f3e2d802
4c12d327e500e00b
01e11f0e151a1901
e509c90114f30b37
1ee93cf7f2d0f1fa
eef2d9ebb1fcfe04
1ee31a17252afccd
0215e2e8ece01527
3bf014cd0d241cc7
00fc1feaffdd112a
0ec6292aca04f809
f3f3fa01f0e6fb26
20f32dc64bf9e9d1
f324ee3cecbff7c5
1f06dcf42ed907e9
0c4603fbe3ea2a1b
0308ef03f5e2d800
4b16d125e5fedf09
06d2371139f0eff6
e10100f4f31df31e
f6dd21e415f9f8fa
fb38ef1501cf4011
f72cedf23f22f5c7
0bf2101b2cd918ff
0d2424fbece807e2
e220d52fda08ce4f
1513fb1e0f1be306
1714dd0ccefd28ef
12e3330a00102205
e00ff2e4ddd00e41
d71629ed07014701
f2110702fecaef21
3cb820173302f0e3
c352ee020dfd1a01
08d2361439f3eff5
e10000f4f21cf11d
f7dc23e615faf8f9
f837ee1404cf3f14
11ca0cfb1a30ecd0
ce059521e9f8e934
05f716062834e2ce
d53ae513e109010a
15c3e9d218eedbf7
2ce2f4fddae4f932
29ee28051c0f15bb
3917de06e2d5f622
07f012d9e60210f8
21f2fdf7db08fedf
10e22cfee0f8dc00
ac1adb050fe4fce6
22bfd92f16f22409
e5eee4fbd7e4f62f
0106260df127e708
07dd20e7f51d1520
13cb0cfc1731efcf
ce03941beaf7e733
06f716072536e5cd
d238e411e008010a
0de20ef5fc02eec0
f421bcf512f7c8e1
1ecc17c7031008fc
fd34ef3912f10700
0b0d4a2e370acce7
fe01d80808dd0e3e
fb2afa0aff02fc01
161203e0ed09112a
331affda2bfb3e14
e915d9ae2af6243c
200a1803f80cfc0a
062c0f23d4dbeaf4
162016f72c3305f6
ed13feddc310f31b
0dc715f92b0d03e4
e92cf214ddd42555
0fe30ef6fc02f1bf
f320bdf212f8c9df
21cd1ac8021008fc
fa34ec3813f20701
2318f7f3e40b01d7
dc47e8f71c16fc09
17dd20f7273f1b00
f2ecef25beeafd0a
240a04fe42ffccdd
e1f3e6e3e4e4092e
091134011424f118
e631fbeeeccc0742
3dc610172e0602e2
dde5dd3716411111
f2cafa08161711c7
f628dc1308cce322
bd05e711f2ff34f7
fa129f08ef01ef26
e2e9f71815f4e622
e40adaf306d41d00
221af8f2e30a03d7
d945e9f61b18fb08
19de21f924411b01
f3ebed24bfe6fc0a
1cdd150d3ddf141c
e4faf502010f3e27
23b70f25da39ef19
f01eecb0f9edd624
d6c013e52b2bf4eb
ad11c605d41fd833
1f00e911112ef90b
06f0dd01dff6f116
131a13e7321be1b5
2302f008ebdaf032
fd262a0ce6cce710
fa01eef6fe080635
fef401fd1a4103eb
f411e6110ddcdafc
33d517e9df2517eb
e610dc24e4f8111b
1edf140e3fe2121d
e5f8f502000f3c2a
27b90d26d736ed18
ee1df1affaedd422
c3ea1bf8f6dd2fcf
f604cd09fe10272a
260de753131834cc
c31ad6f4dee2d203
f6153d082c2534ea
e4ebf3021c181cfc
1a0444df0321f81d
e4f1fde30bdff634
14c1190319f90ef9
0614e417dbdc2a2b
08d412f8313e03d0
f314f8d419c83808
2614f20c1412e81a
f11be62bd316f644
14e0fa0c120ef10f
db2cf62910e9f311
c5e71cf9f8dc31d2
f604cc06fd10252c
250fe252121937cf
c217d7f2e0e0d200
162ef711f418f7e2
e001ebecf2fcf2ee
28fff7fff9f5d72b
f708f4202bf6130d
33d0281ffd301ed0
2006dd08f7ce0b37
0de30306f6380c04
e3efe42dc3e6d318
f9e6592d31ebeadc
10200208ec11ee11
1b0c0b0b2e22c7c8
052ce10701fefb1a
ffed2220ffda04c0
a70cb327bcf1f4f7
f0e3fefe1c3303fd
d81019dd16d8b81d
142ff610f318f9e2
e0ffedebf2fbf3ed
2801f7fef9f5d529
f707f3202bf9120e
002a10edebfcfce2
1a18f11cf6dc1f33
fd2c04d62cf634e2
fc010fd9ddedd6fb
e9fe021a0234e104
fc2005fce6eaed0e
551e3414edf6e4eb
0a32b507ebdffc32
59cc0afe251dfef2
df2d3c16c7f53016
05f82c1b150e1ebd
ea0fde05220502f6
1bea3efe0e370ff0
e935ceea0bf72318
05021430dafc341e
ccf7eceeddddda24
fd2a11eeecfbfee2
1919f01bf8dc1c34
fb2c07d62df836e4
fc0111dadeebd6f9
e21236ed0d0d380c
c3bac3bfe5eaeeda
1618f9fbfd1a12e6
c439e8bdd6d91903
0fbfd519ec1412ef
03f1e5ec09cc0413
29f7170614f7fddc
d905cb01d8e7f5f7
1edef5e5301c2003
f118ecf707192633
16082209e3f2f3c5
ff1b1511b3d2ec36
1af029efe51cdadf
3841ca00ffe2f802
1ef61406e80f29d6
e9f2031eef07062b
e11037f00c0e370f
c7b7c7bce7e8f0d9
1419fafbfc1913e7
c135ecbcd8d71904
15102ff9ef310dee
20e6d3de18ebf719
1e1306f13409f3e1
f9fee1191df4230a
27db2620042d03eb
2128ccf5ec01e62e
e8a801eaf449021d
000604db0112f50e
1e060bd7edff0eef
c0f6291beef8ea38
24ea08f24d5bfdfd
fee9ffcc0d0bec24
36192e050ef739a4
e424f1eddbe5fbe7
24da2f0e09d9f204
d402f3c9dfce0805
14112ffbec300eef
21e8d5dc19edf619
1c1506f2330cf4e0
f9fde0181ef6220c
20e01a2bf7183bb3
f133e912e61c3c24
03f71031f04d2ded
040ce2e02de2f6f7
3f1ffd08f010eecd
ebf1c612db02ff2a
f3df1112251825ba
efa9eef5ee1eed08
090af30c0a1edce8
d110bb09f5edd81a
23052efcf2060b2c
e340e0ec13f4d4e0
01edfae51728fa01
e60416f0add907ff
14e301050225c3e2
f807ee0efef0d30f
22e2172cf5173fb6
ee32e811e41b3a28
04f70e32ec4c2eef
030de3df2fe5f6f6
1d20edfa0de518f2
0625f107cdeeef33
1befd3e8201bf1d5
c409f8e226d6f2f2
f0e0502af83211ed
d82dadfad0e13210
15fff3ff173cfdd9
19f503f5ebf201f4
36cafbdaeb3503dc
ebf9d20c0ae61ccf
0d1ad32cef172fcf
ed0dda0ae309ef17
e9194e211efaf9fe
c5f9b0f21012ca30
1609f722e6132208
ee13f3e3fef7ec2b
1b21edf90ee619f3
0426f106ceebec32
1cf0d4e61e1df3d4
c406fae228d8f3f1
0fc636dc0c1ceff0
f4d8efd9c3fbe857
ebff32fef500e5d8
f90b04d628c6fa07
512d0e1a261ffe17
f710cebee9e6c704
ecde402715011605
b0db091be3e8d405
1eddeff2e61becee
bb01ea17c8e2fa00
20eb0416fe1306e9
e51208f004d12334
0efdfb21ebf70cba
ffff182209f3c5f3
08f63ce712f91606
1609e6dd32e5fe13
12c738df0a1df0f0
f6d8f1d8c3f8e455
ebfe3201f500e7d7
f80a06d62bc9fa07
22fc511f29f4ccc7
00d9deece5ede518
d4e429f6d909ce08
f8f9eef913e3ed37
20f22d080c511ee8
d2f20afecd03eff8
0eedfd02010117f9
0737d2ffedeaeae8
15d102e60af60711
c72d04cfe902e140
fb53062dd06622f7
b60921f301c0da1a
f6fb080f080ef3f5
b703eaf60313e11b
300e2205edf911dd
100102fdf5db0500
22fe50232af6cfc4
02d9dfeae6ece316
d6e229f9d907ce05
f9f9eff815e4eb36
4c064d14b7193a0d
09f9ff01f5e80a1e
1a1a0eff003c020d
0709dd1a07b4f2e0
d8e70e2ce81c39d1
a001f4e202fadb17
feda2537fe23f4e3
ec2ae6f2fdffeffb
0000030efd09f313
d819050420d5fa17
1b2901f333f12a83
1c0cf20bef1cee35
080823341a3b0efc
e1e6f502ee09040b
2eff082a1f0de6e5
d0130817d2fa06f5
4b0a4c18b6153910
0afaff01f6e7091f
191c0e00fd3c010d
0709dc180bb4f3df
0fe303d22b270534
e1eee8dafec0e7f6
47cf3316ecd834e9
fbf1d0c402fd3811
241df5021cf0ffe0
f8f1fe0318f3d201
fe101803feecb907
bbda29eb1bf6e523
31ef0733fd3f0fde
db13e914bacbe724
21d137edd61c03e1
0af4e90006f4e02f
1ad315faea4126f1
fff9e4c2dceafcff
df011028f6151aec
04f20afeefeed72b
11e405d329290234
e2ecead902c0e7f4
49d33219eed735ec
fcf1d4c102fe3713
461e1515020f10bf
ddd0f4fd18f306eb
f5100bed4c070c02
cb3bc9e520e5020d
0de7061d3d2d1dd9
0143fc0c1ffaf9f2
ebec1808fc010807
e4fae8e02ee3f2eb
f8ff2800e2010d1e
f9f9b2f9e9e0e347
f6fcecfc2111eab7
d308fef61bec03fd
7800202025392b08
ffd009e603ccec44
04fb152bf70d1603
f8f234f00701d31e
44211417010f13c0
e0cef4fc19f507eb
f4100ced4c0b0b03
c838cae222e7010d
2ae93b0df0fa49e6
c0f9060c0ed7e9e8
4009fa21ea1f25f2
101ae2bfcef8f01e
25dd25190a300605
11e91a0dd0cced37
1d2d2d1d40360cc1
02ea0e1d2c0be926
25150c34dff1f8d1
f101271804d512ed
f7283411fedc3402
feffdaecf4e8e913
fdf627f5fc47eedd
c12df5c602cdd9dc
16f9fe02e6ebfa0f
f917f8f40eff270f
2cec3a10f0f94aea
c0f6050c10d8eae7
400cf820e81e26f4
0f1be5becff5ef1d
27e8ff35eaff4ef0
dbf1f3d3eeec2a44
36f7fff4ed37e0e1
fb1910150fd23b1b
002708f0053d2de8
ef00fefe09ea0c21
11dbf212fcef01fc
d407c3e8d512eb02
3f1b1afbee2324f6
f61ff7fae1eddc12
f0331e2bf23ffd03
ed2bfad7f8e8f42e
06f02634e4075416
0503ed0cf1fbc0d5
35163725e600c7f4
0bc70a04eef2b701
29eafc35ebfe4ff5
dceff6d3efeb2746
36fa00f4ea36e2df
f9190f1511d3391e
d8e5e71e1b2807fa
d5f6dbff02f50d09
31f101e9e8fdf1e8
e1e2d1eefec0d241
4902f101fb1e14c6
fbd40f13f5d636fd
38f82728f625db0a
03101ce903edf80f
22080f2ff2f61cea
1c1f00faecdaf40f
05ee26e9ed0e49d7
eddfa8d6f9fbf8b7
02f0f53502194fe6
d2af0001fe1bc434
28f01020f5fe1611
0218eddd0fcff2e8
dae3e61d192a08fa
d5f4dbfd03f50d0a
32f302e9e8fcf2e7
e2e0d2ec02c0ce3e
e8f4ed2f2e0ef9e9
d80421ba03dee83f
010604f12b18ecfc
a6c7e1e712e6cdd0
40bd1700150702f5
ed35b71ff8e3ff16
f6050e13f03e05ea
f310ddbf1d0ae029
1b412406e302fcda
ecfbeef0e3ddea0d
13240c05f50f2609
fef0ffea43140221
fbf8e6090c252fe8
f80dda262ac1c2f2
fef4ed34ec0e0104
becff8ebe904efe8
e9f3eb2e2d10fae9
d80225bc05dee53e
010605f22a1bedfb
aac2e2e613e7cfcd
dde8ec04fb2b2809
fcdec8ecfa0e0ec9
16fcfb24e01910f0
e42204d818e8dd18
06040a0a2e2b1024
f20dc8ef032ecf46
07042c160629dbfe
aee1ff020dac1541
f9241716c81bf5f1
e3a7fd01f6fdce10
2105083211372ee4
ef1ee7db23dae640
3bf8f20bfff4191a
c41f0b00f4e6fff0
2cf2fd0915023f16
24e4f4f8130b002c
dfe6eb02f92b280b
feddcae9f90e11ca
16fdf923de1811f1
e22006d819eadc16
e1c9e219211411e5
e9fb11e80b07f812
fb0adc130e031715
01f80cf9f3dff9f7
1ef40afaee391eb5
cf1ddefe2ce40bfd
1af22405f20e1ce1
fe07bbce03b3ff14
e011df2f033ef727
cdbbb7070a0ec5fe
3909f0fcf220e823
0a12dfd7f805dc0e
190f250000da32ef
c2c50be6e3ecc039
311710f6e13af404
eaf2f5b42d15e711
e4c8e118201612e6
eafa13e90a07f711
fb09db110e031616
01f80dfaf4dff9f7
f8fbec04100a1a25
d1d6cad70bfdee0b
ddede406f622f7e1
e82bcccc0621c939
2809ba272f2f04f2
fffafbb805b9ebf1
3b162b27e703fe2b
daf611ee22ef04ed
111feceee10d051e
ed09f7c4f3cfda00
1f0e1411fcf510ea
06ecf9fde5c7e11b
10fe10f1fd1248de
0e10c00d3002df1d
34392704b1f3fccc
dd060208d6cbff0c
f8fbec03100a1826
d3d3ccd40bfded0a
deebe405f521f9e1
e629cfc90421c636
0f11e814ec17161d
d4fdfad1dae7da18
10f3ead5200ad410
e70cc1eee422f4f3
0d0c0b35fc101b0e
e113f9e80cf3fe40
05373820c11624e9
f2da01cc1fb6de23
2725f40feef6ebdf
c924d41d1fe5d60b
34ec0c11e3ea07e0
f4def4cdeaa6f508
150cadf507143012
09f9e7e316aff422
f6e5351feffd350e
0ed910fe0618e3e3
0e12e713eb15141e
d4fbfdd0dce5d916
11f4ecd41f0cd30e
e70bc2eae221f5f2
2ff4ebe3eb0400fe
dce6eddb0ffae514
0d0e163cf50ae41f
e9f90cdcfd01be39
17fe24281e1202c8
e1fa0411fb160e0d
00291cf9e71e2e14
f3e6e6d16bcede21
003bb4f9f6480ffd
31faf82003f0eeef
2e0b0dfee31eff0f
02faf2cef9fa0b27
2bf50223084354ff
bf2ac2c90607e7e9
e3ddf2250f1d0d15
d4d6f9f0f005da10
2ff7ece2ea0300fe
dde4efdb10fae413
0c0f133ef509e21e
e9f80eddfd01bb35
feec2701e8fb11f7
df022117f9fcd9f6
180c29edd32c231b
0e3ee8e338dc0415
16f0203f080e1cd0
e6f010fbf0e5d820
1317084c311c16da
eecf46e92af2ede9
2f0d1843e70d09cf
121515d52aa609ed
1437e709f8241303
ffdfce1bf120d606
070e1900cc231f0e
d60529efd8f0e9f7
130329261bf3f42e
d2bdefeb190eeb2d
ffec2703e8fa11f8
df002019fafbdaf4
170d2aefd12a211d
0a3ee9e23adf0315
1f0108f7f2ec3de6
b7f72d1130e6e611
0602eb31fe1b02ec
eeb1f0d6f5fdd003
4d2e142517210b12
01c80dede0d7ecd8
23bc3109d6303f04
f7d5f5e23501e642
ea1c0c5bf834f907
f7280ee50fed0a09
e926151df11e0603
ff2204fbfb2bff1e
2ffc2b1b201c23c5
dcd8ed330decfbd8
f2f9ef1bd908290d
fc0d07f41df203e8
1f0208f8f3eb3eea
b8f42c1331e9e50f
0502e930fc1b04ec
f2b0f2d5f5fdd001
fe11e332ec221104
ce0105032304e4eb
0ad40236e24f1e17
22e0f3f50aeee8fc
2de63524162121f6
f0f3050212c4092a
21eb0912cefb3fe4
edfcf9e9091d1201
3e1cea285016411a
ef30eae409b1dff7
2c37ee17d70e0ad3
06d0ea04ef091e20
23301203eb09f22f
2db8d9fafb10c803
131cea00dad925f7
f60e18d220e1f918
fd11e031ea211005
cefe04032206e5e9
0cd4ff36de4d1d18
24e2f4f40befe8fb
2d0e1bf4d7140d22
1d17f7edf3eae33d
1c27ed4d0810e5fb
f5e236da30dcd4eb
401cf828ddf713e5
e604f146fdeae12a
0f14ea41e2021afd
eafd06ca24cfe514
300a1d3cdb2e360e
2d18f1db07ecc8df
1811fe11e71e0cf9
38cd18e6dafef6fd
f7f419ce28d82732
df02e9d51cf42efc
2228071402122be9
ceebe41f19ec010a
2c111bf6d6110b22
1c19f8ecf4e9df3b
1a28e84c0711e5fa
f6e237dd32dfd5e9
f030072ddd193305
0ae8d4d00ab7fcf6
1108050cb21e10cf
b10321edeafe13ca
33b8e24f23fb09ef
e4b515f3f6e4fcdb
f939e0fae60810f1
e9e5dad1f211ef24
07efe70afbf740e8
e8ffe707270a0fe1
040e21e5e00c2105
cc0ed7e709e6ddea
fc3303ea0afb0ce4
0ef41ffd2decbafb
1411f158e1420aff
0207f2f801fae510
ee2f042ddb173307
0ce9d7ce0eb7fcf6
1109040db11a12d0
b1ff22efeafd16cb
3413f50df4ec17fa
f2db06af0cf6dd02
1ffbdc1bcd43fc10
e8090a0905bdfae0
4517e913bfed1503
02c7e20b10b4e7fc
0fdbd709b1c50409
e5012cceca039910
2321151e1a0e16d9
1bfee0f509f31fff
1e0e010fe21d113a
28fce0f515e7d809
ca2e1e13fcf833ea
f5e1f2f904e0eb00
f81d091f1e09efe4
c30afadb25f8eb04
3315f40cf5eb17fb
f4db0ab00df6dd01
20fcda19c940fb10
e7080a0a08bdfbe0
241c030af3eb15ec
d6fa34161cdbfbf3
dd1e0c1634fd1de1
fafa1ddffdf1db2c
ff1f0f24f7342d42
d9dbf1e023c229f1
f51e10041327222d
eae4e2ebee0beaef
3c20111ce2fa320c
e9190ab92cf5bff1
e32feddefb140af8
e1f0f0212fe7ed30
e5f3f038b828320c
011bf2d7fc0ce6f1
3d2f0f3700f3ecc4
f61b2cf13d0a12f2
231e020af5eb16ed
d7f833191eddfcf2
db1c0a1634ff1fe2
fbfa1ee0fdf1d82a
2b05ca19de4a300b
e8e9f1e0e3fa00ed
e8281d0fd10526fa
dc09e2d81b14bd12
22c40f23c7d7e2e0
16f8f0dff5e61216
3c13fd0cec042105
000215bd141d07ef
191f00c803223402
1bdfe4decebfe7f0
f7f5e81cfe0b20f3
db080bed0901e1c2
06000c1fdf33081f
f58c2b092508d1ec
f0260718ca09efde
e1de1c010de6e916
2b08c917da482f0e
eae8f3dfe3f900ed
e6271c11d10327fc
dc07e4d61a15bd0f
03080416e9e8e509
b0f61bde28d5f90d
0be6f510053e11fc
f4e603f1fd10d224
f2270c14cd1d23f8
e5e12afa2f03efe0
2a180d22fb2f2cdd
e227040b3722c6f0
330c133845063b38
fbfedfbd0aebed0a
d65d0a18fc182802
fc141bd4d0e7eafc
fc061eece6eee40c
09ef0e0d4afb0926
f7160527d4220f00
fac033031204f3c0
02080316ebe7e508
b0f21ddf2ad7f90d
0ce6f410023e12fc
f6e504f1fc10d021
f004f70c1807ef0e
0fef0801f7e4d41b
e902212cf5232eca
e1f32acc13fcc4ca
0241fe021640e706
e2c73ad01ffad7db
3d22fd11c3e71a2b
0ae206152b03e601
003d043103eef9de
ea06ea1b1302dbf0
0bfef11be7f0ed02
0a0618022df114fb
2035272bd73e3013
0edf0e023708ea1e
3ef5e031f32949ec
ee3ad3d8e80b05d7
f003f70b1809ee0d
0ff00801f9e4d319
e9011f2df42330cd
e2f22cce13fdc7c7
dff13f180c0f0427
d9f303f81c04b8fe
2429f74acd1c0ee1
02f423eb2f00f8b9
0003ee33cc1b4afe
180506e0ffe4d6dd
03dbf832e93015ea
da941b3035f4eb11
12230004fed702f5
e40007dff4eee31a
1132d126c02c0505
d7d9e90d140bf20e
fc18df17d91f2840
f6c9d7f8f7fff21b
09eee50006ecfcf8
0c0dfaeecf0920e5
e0ef3e1c0b100227
daf103f81c06b8fa
222bf34acc1910e2
03f424ed2f03fcb9
1ed8d10cc9e500d0
02cfd1e92bc6e2e0
2bf53308cf0af923
f5ed0bc1fbfcdef4
233d0300dafc16e8
17d4180805ed2303
0710da55eef011f3
cc1317ec04d1dcb1
df210902fbebf419
0ce8ec0707ecf30e
db21f5300c23e41c
1ce602db11e0ce04
fd2ed701e6d63f07
1113fac71319d9fb
4a24e5ea00103717
cffc150320d4d81d
20d9d10acbe203d0
05d0d2e62ec9e4de
2cf7330bce07f722
f6ed0ec2fcfbdef2
1c3230e106220612
08cb07df1eff2b03
fc1bf217b5cb35e2
fce706f1eab1f8c9
f916f427420708e3
1be113f8241ff9fb
1fe9fa08d9333111
c9fc03fe270b0409
0807fb0ce12039eb
170310d3ef3ccce1
0ce2be23f81a08ea
00dc4f140d1904cf
001ff23ad80d180a
f3fb00fa35f2e5f1
1e0c3126d2052723
edc1e9d809d1e9fa
193432e404220512
0acb08df1e012b06
fb1bf116b8c736e5
fee707f1eeb0fbc9
160cc3fde5190201
00de04e326f20147
ce57d93ac9fc462a
eae6e72021fe05ec
143205001314031a
0cf2f70700fd28e2
d211eefde5fe1f28
c902e9c90403c6d9
1d242223fa391ef1
e70417e216f6c9e6
de06cc32120f2dea
d8bef9ed1600fd2c
e9e7e4fd0606090d
e20504b716f1dadb
13e719ff9cf5060e
ece229fb012101fb
150dc4fae4170201
02de06e426f4fd47
c954d638c9fa432e
ebe5e61f210006ec
fa50fc1be0350601
d8dc01f52e08ef0e
f5e04b0501c3f307
ebfc13ff46f3cb0d
22222025eb152723
10231cc817dcc1f0
02f7defd16211407
07e312e411e715c6
0206c0fb300cf40c
09ec31e032fdf6fc
234a0e22f5f62cfa
ecc2360e3601fd03
e31fc91df7112ff6
f70fcede36f216dd
0cecde11fac21b20
03c8e2fcfdf4df01
f650fb1bdd330601
dada02f52d0aee0d
f7df4b0904c4f206
ebfb130046f7ca0a
fc13ca28f6274213
22032016fae2cae3
f304300ff0e5f24e
f9d90d000e11fee8
edf9cb15d407f006
02e60303fd25f4fb
0cefee33ef22ffef
20e2ec04ffcbf70b
1a1a2214d402f6e6
05c607c303e1b9b8
0856e2fbf8dbef06
d7e037da3bf3cf1c
0c4ff717c8241a01
e827ff12e106e100
380ae61ae5d5f404
000cecd64300daf4
fb13c825f4264117
22051e17fbe2cce0
f3032f11f1e4ee4d
fbd80d010d12ffe8
e314d61101033fff
eded3dec3e0fffd9
dd2d01fc2df1f7ed
d8edf5e91de20ae0
0c15ec23defd12f4
29d80ccefb14f8ea
214904e7e901041a
dff0ecca1543d6de
db2007321e2e0935
f2ae1bee1ed1e313
0d1a0513e421f018
fa2538ff1d1f170c
08fcd929edeb1504
df19060c4bed0bf9
fc29f710d529311e
0224dd1813f79c10
e213d50f01033f03
eeec3eef3d1201d9
da2b01fc2ef3f8ed
d9ebf6e91ee40ce0
f20ced49f30c2e6b
09fc08de25e5ec11
f4f9142fe6f51c0c
1eb90edd2713f7df
f710e2fcc60713f1
f5ec0f0e3cf8fd27
f91cfbfc2a0f381f
381216d8f915d0cd
0e0bda1ee308ec03
d2bd28131917e10b
5f2005f604e1f0f8
f9d735191e0de0f6
0a19fe17dd4be618
fdf8cef60803f2f4
e106c516f94216f8
eaede7e5123700ef
f20be948f20b286e
09fc0adf26e7eb10
f4f81230e7f41b0e
21ba10de2616f8de
1e1ac518de0cfd18
efd230f22a01e4fe
08eae7e5dd111d37
02dee801ffc2eacb
c111d6fef533f0f2
1a0132e8ff04e5ef
4630d601dfe3f2ef
3bf4e400f1f0e6eb
06201533dee1f3fc
07f725263f0dbdba
ed0cef19fbeb2919
f9f213b20e12dddb
1de33d1406cb0ce3
fed213120ee214fb
164f0024ddef0df8
faf402bd23eaeb10
1d1bc414dd0bfc18
f2d131f52a03e4fd
09eae9e4dc0f1a38
03dfe8ff02c2edca
10190229f11414f4
3edff5e42a3008e9
fd1deb140a08e412
0ffd24fe03e1e4d8
0435ec550ff921f6
ee2c22f3f402bfd5
03eb1b1216eb3609
dfcbdfc63706d8cf
dc1aaee2e8da0a14
dc0122f516ed2cd0
ee32f4f6ecdafee5
0ad9def632dee1fb
181efa08d42a2617
d7ff2707f4f8fbe9
e307d5d5baec24ed
fec90add3eef2600
0f1a0029f01414f5
3fe3f6e3273209e9
fb1de9130a08e311
0ffe240005e1e6d6
fe01dde8a7fd0ef1
ff060c0b18ed121a
fd4bc9f1d3dee61a
efe52113e6efc8d8
0128f30ef7043627
fcb529cc061e11f1
fa01eaf8d11e23d8
4ae211dd1220effb
fbde0364ef1705d2
f3ec0be534f2f7b9
f20104d9f4f31439
fecbcbe40f01d4d9
1bfdf429f4f433f4
2b030add23181bca
2725dd0c141f0703
e5eb0dff000001db
fe01dee6a7f80ff2
ff060c0c19ee111a
f94acaeed5dbe518
f1e42015e7eecad5
fb1bf83202fd2803
f0e70308070e0de4
e1ee1413cbc9fc2d
131219f318c40801
00f9d812e60000e6
ecc533db2bff0cf5
0b10e4f7e1040647
06d40fe6ff2ef5f2
e654d534f1cc00eb
f1ad1aebecececdb
d9f5eb09ee1311e8
bfeb06021b1fb9c3
0006541e00231017
fce62f222fe8efe4
09ebeec9ee251fe6
32f01ed43120ecda
f91bf53102fd2705
f1e60208070e0fe5
e2ec1314cec6fa2c
121319f51bc60801
d209aff0f1f73e2c
11061d125403fef9
1a15fb1c0f111f04
e2e3420dfdecca13
930ff80cd01fe6f6
f2beeef92f1de709
de43e31603190b10
defe01ee3b34fbde
15fe0015fbedf903
0f03ef080216fe29
ec27fd191507ed38
2ae50bf00be7d8fb
1602eff6f7fb1a1e
fff602a72a16ecbc
3832e237ecf2ef1a
e4f7181c1f030fcb
d206b0ebf2f73b2f
11071c135407fef9
1916f91c0f121f06
e4e24110feecc910
e10ecd28a7fadd14
2e290caffee604e4
fdf4ef1be2e1080c
cdb8fd073021fadf
101ae90600f5110c
e3e313000bf5dd27
1645c4f2e1dc180f
fae0f406253521df
fdf2fa26e80a251e
09ee0c0803f7f3bf
f12af00106132708
020908fd210fd7d9
09cc1502e4f61d04
1ad4f6fd09d900eb
f213ac2ccb17e61f
39a80f1dc40ae11d
e00dcb25a7f5dc12
2c2b11b0ffe605e4
fef4ee1ae4e0080c
d1b5fd072e24fcde
ce1be831f2e0070c
09bd08b6ef14e6ab
1804ebccac32f605
12eb2d1e14ef1abc
d91af6f6fc18fc2c
f4ca2fe32602ef1c
2d36e92cf3182407
f6ef26e71b080ae2
f7f60a13eac71fdc
f31712fb2ecdebff
132200e1e7ce210d
18f2010c0038ebe4
e1e93e18f4ef0334
0eda2efd1eefe8e5
ea02ef20fcddccf9
f9ea400300fccc09
cd18e630f3e0060c
0dbe0cb6ee13eba9
1806edcbaa2ef505
13ec2b2114f01ebe
e30aa8f9cfd33b01
f9d716e702d8ed21
dbfbecfe0710f620
0fd9f41a3afc0d07
3710ce1cd2e52938
0d0b34f412d002f2
0e1d230cd917f923
3d0b340847f203cf
0324271c100ceb2a
1ad7f7de0ef3fb17
d610f009f1c3f4f5
f3f22ae2f1560816
0c22ea200cec3417
1fee15001be6f4c9
2d3de7deeaed1c43
030af2ee042bfaeb
e308a9f5d2d03b04
fbd617e804d8eb20
dbf9ecfd0711f420
11daf2193aff0d07
1c12c3effef8ddfa
fdfe2ccb2514f900
e2fbf9f5f1d92925
18df00dc3816f704
f911a9fec4021c1b
afdaee12041ec7ee
d30f0d27141d3707
11a71c07d02bd5cc
d707cbf1bf2aff07
091022d90513f41f
fe0cf1e9edfa14fe
fadf1afe200804e8
f9f00ff3f1d8e532
28e203db45f326ee
de41f60ae41bed2a
f40df3e9e70013be
1b14c4ecfef8ddf9
fdfe2ecd2416f900
e2f9f9f5f3d82727
1ae102dc3719f704
f00b1ee1c9183051
14df3aef130af6ff
2d0a0c2decd1041a
edd90f1a0a04e3d6
f6d70411ef08dadb
fbf524dd0cfd1ad0
1328d819eef5f3de
dce038020933d432
b90118fffef91212
1fe70bfff6f4fca2
c721e5c8e9e401fd
f7e31b13ff03fbd9
080ecdfa0ddf1904
2eec221c2bf912e8
ff1f0c4ad8e5ef2a
1ff52bbb3de6daec
f00a20e3c8152b54
16e03bf3120bf6fe
2c0c0a2eefd0031b
efd80e1b0a04e5d5
ef07d6e5f5eefe2e
b91e31ee1801f3e9
11f0fd3813b6e7ff
0900520e190dfa18
e924e4f6ce08c038
0ada08002611b2cd
0736e535ff02f6fc
09e00a052bf1fffd
0a061e1f2d29fa4e
37e9060831f610e6
dc1f1109b2db0900
13fd14f5eb30f118
f41ede2ae9ec2908
2cddfb3107fdc7d4
e207ddfeca1afe05
01dd1b07e923ffdb
ee06d8e3f6edfb2e
b71a32f11802f5e8
11f1fa3817b7e8fe
09005213180ff918
db3b132ad1dae3f1
291a12272605f5e6
e722f519dde73e55
d0dd2506f6d9fe0b
e96fbddc0e0d0121
ffdaecfcfd10eb09
f2ffe90dcef60349
12dedfdf24e6390f
022df12ed40a0231
1cda2bffd00cfaeb
dcf3fefc00f0140a
1d235a012210ecf8
0c01daf5eedb0c13
eef5edebfa2015f0
01f1dfd5e7eaf511
041d27e32421daef
d839102bd3d7e4f0
271c0f282607f6e5
e521f419dee53958
d2da2507f8d8fd0b
c93ce22b48e73c2b
ed020ef8fc26ffb6
f0079c0fe5090c0e
0bdb27f11d371108
f713fc01ed072601
00ee2207120703e6
02ebf7d40a00d518
efdd30d446301305
df1dfffed8f80dd7
fedf2a000ceaefec
c7e6edfa3fb9f60d
01f00bee20f7f60f
e8fe18eab9e9f025
14ebec0412010acc
241112f5cd34130d
28dd27ef2813f9ad
c639e0294aeb3a2e
ed010ef8fa2603b6
f0069b0ae4080b0f
0ddc28f31a381009
f00bf22de8c8f4e3
e4ed2ce4f32c05d9
0106fe1d1107e026
032d1a2c3c3eeca7
b3e2f0fd0a15250a
1ff3ff141be517da
fe33edf3bc01e335
22e024d8031a05fa
0913cdf0ed020fc5
f1e61ff1061f18e4
d930f1c504f5060c
2bacff033ce9f8fd
0cfd1e1cf0e04204
1bec4c080c11f4f5
0adbe70ce9100816
0acf08f4f817ffbb
ef0af02cebc6f6e2
e5ec2ee7f12b07d9
0006fc1d1008de25
002e182e3841f1a6
26061103f7ee1f12
ec06f6200201f40e
e96cf40bcdf20444
11df212831fd17f4
11fdfc09fff4eaf0
28f82fea0911d3ef
e80aee2421e8e110
17052515fa41eaea
d942dc0aeae9f1fc
07374e12ed0501d1
d1fbbdd0ed03f73f
2fe900e52cf6fde5
1146bffce1efeae4
e3d2df15ff06fbc8
d0efe33fdef41502
191ee2e72817ffce
26081104f8ed1e14
ec05f51f0201f30d
e36bf30bcef00044
12e01f2a310018f5
f007ec1ff3fff1fa
14ca00f0100af8e6
04e0f4e7e2fe2322
13d809fe1deaf1e6
24f811e7dccf3735
4103d6f72cfdea02
f120f934fafc1f13
2015510cf1ff28e9
f918e2d406c40131
1bc80d012e0cf7ee
1416d0f1f6b9ed03
d81a14151fe53401
e5ece60fe608dd0e
1cd935d6100a0cd2
fe64df05f3d0d6f9
4b1a281cc718d4d8
f006ea1ef3fef1f9
16cb00f00f0bfae6
06e0f5e6e2fc2123
15d909ff1eecf2e5
d4e0cde81decc7fc
1fc73835f7ff0bfd
0c0ae613e80a1315
3fd61dc4e4ef0c13
fa0bcae7cf173032
f6b30cf2f4061c99
fef9ddf5e1e7e012
f51a04f2f9fc06f6
df20c900eec8fd0f
29ce20e32b0a27e8
c7113303b5f307f8
0be5ff25f52be8de
1dd8200003fb0413
08fa16200a33eff1
f50cdb1ac5dbff30
010807f90c28c9f9
d6decee61eeec7f9
22c93538f7fe0bfe
0b0ae512e7091216
41da20c6e5ed0b13
c0fb11fdf0dfd010
36cd59b9fb2309f9
fe140201d7d3ef15
0ad923e2e206e9e2
af27c6ea070aed31
06f218183817eace
06d9eeea07d9ef28
1ef90feefe0523b6
ca023904fe070efa
f20b2d1cfcf5f9d6
002be11029d91a04
f200021644191033
f406ebfcdec10d13
e8ed2b0d3218e1e7
1ff2fb11021c1a12
22d415322ceb1f02
c1f811fef1ded00d
39d05dbefa2209fa
fd140201dad1ee14
0cd925e4e205ebe1
0740d413ff0d1529
28dcf9f31c211edf
14f5ebe2edc7edfe
0ee03329022cd2e4
c2ed0513e20b33fe
26ea16f4eb16f5ec
e308b6cabdd91c32
e9ddd1eb2c38fad5
bbe9fed4fe01c90f
f9f3390a2b012de2
0d0ad2d71af3d8fa
f3e63eec02d118e2
c201f5231607c91b
1903dc10092cd4e6
f8f7f00a0e0201ee
05f114df2429f6f0
0340d311fe0d132a
2adefaf31a2320e1
15f6ede1f0c6edfd
10e1312c002cd4e1
f525d21b1ac2dd05
19fc31fae0fb12fe
e1f6ffcd07cad41c
0f1a0a11fb12ea09
06eb0dcee3ebf11a
1cc82ff2c919f8b2
dd28e31fe0e3f916
53d33c293ce1f9f4
0c540bfef318183f
0e021fe72cfd0bf0
f6cfe9fefbc4e71f
07f014f63c2717d7
f1e40b21f0060df2
16e40cd21920ff0a
07ffecb91c11f82c
09f40e1a371fd605
f325d1181dc3dd04
19fe31fde0f912ff
e1f501cd0acbd219
0d1b0911fa11ea08
0c19cde51fed1725
04d11b2a2b3007ba
e5e80209f50fe407
0a08d70613e11edf
fa07f0f1f2f90c0d
fec9d52510f1f40e
f317e5ffd6dce92d
62fc32f70af3f907
cbf0c90828ca15f3
0bf227cbdf250dd5
f52ef70c12daf80c
07f72f2f262902f1
0c04ce0500dadc13
00dbedcc3425100f
cddefcc8100c3d35
1717370639153be6
0b1acee220ef1526
07d1192c29320bba
e6e60209f50ee405
0908d60415e21fe0
cffca3eb14edde11
f4e5311e172205f4
e200e6ed02fdc539
e4b00ef11305d210
ec08f0f7020bf0f0
2518ea22f80013d8
f10bdded31161040
fadefa2a29f6e6ca
d208e557ddefeb15
2efa3ff3f719e9de
1719f3dd15fdd41f
222b35f600311f1b
dcf8330ccaaa0ced
0405ff1c2e260cdf
d615f606e0e0e413
09f401090720d8f1
cff9a4e615eedd0f
f5e53020152306f5
e2fee7ec02fdc236
e8ae0ef21306d20e
f6f6ee080cf6f709
17c01754d901f8df
de04c71e21fff703
28e032dadc6bd4f0
ec12e0f8eff5ee2f
090d303e11122df2
cbe600e4ccd1d4f8
103ef71cf320f1ef
ee04de3efeeef628
0313ee2d2cfd0fea
dd2eda1d04e6e909
eff13af504e90409
08fa11cdeae5caf0
42d7f6fc370deab3
fe29e504e1f50617
04fbed001a0ef2e0
f6f6ed070cf7f609
1bc11356d9fffade
dd02c51b2100f603
2ae234dcd769d5ee
d60beae0f5fb0a09
1023f72fd6f0ff0f
06ecd90715f5cff9
e4ff1120f71220f4
cf40f7f0ffe02fdf
13d22df61e4b00dd
ede6fffedd2afc07
01020def0b321dd1
dbdcda2901fe033b
f3e4f9ed410501c9
eceb36cef3f2e201
2b0c4ef5200e3d12
de11e4ec03d5f734
3bee1a19253810da
13f301ea10ef1b27
2ca13a01e42101e9
d609ebdff5fa0a0a
0f24f42fd7eeff0f
07edd90516f7d0f7
e4fe0f20f61220f6
f9100af2f5ec0141
5534dc0901341cd2
d6d7d9fcfef4e306
09e62cff100504f2
ede6f1efd81de022
32e01908fafc07bf
0830eadb0edf260e
d6320d100607eef2
1a11cef607b80f24
1eb6f511fddf0dd6
dd04ac1511dbed1d
241b15183942130b
f82211e1f4d3ef04
37df12092e003028
2605f9effeee1ef2
3cfa20e0cd132409
f80f0bf3f6ecfd41
5338db07ff341ed4
d8d5d9fafef3e204
0ae72c01100505f2
bf1818cf2e2f032b
15fa1fc627fa35f1
09edf8ec11dad531
34de0a0a102afeeb
f900cff2d3101ef9
2122131ae0532825
e2f8f1eae4dced13
e3dd2c46eb28eff1
18280ae0f0c4fa15
0be05b14232201e5
0f26edf2fd15e90c
4e1104e011feeec1
dadc03ff3009fd19
15060ce0fdfe1bf0
0ae2e6e5d9cdeaf8
37effcf9072d07f2
be151bd02b31012b
15fb22c727fc36f4
0aeef9ec13dbd22f
35e10a0a0d2affeb
f921f5e805daee0e
1c030708e134e1d6
cce5f60efaddfd15
e2eb1a191ce5fb96
e2e6cf2108efe40f
f0ed46122a2ded0b
faf8fec3dd04e2ae
3b242b090c0b04ca
f013c8da04fdcaf9
1fec0712fd2f32e5
ec4afaf007f32e2e
581e003510fd14f0
d8f6fb1ceae4e5d9
01d306c8f80318eb
05de03ed07d3f510
03fced1de51a16dd
f820f6e707daee0d
1c050608df32e3d4
cde2f50efcddfc15
e3e9191a1de60196
