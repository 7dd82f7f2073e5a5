00e5211a0209270a
012deade1ff5ee0d
08dafeef472d09c3
e80cd2fcce074222
edf3191314ff05e0
d51baf06e5032906
18cc0de61a0cfe0b
f6650135f50300ff
0527efdc03e70109
d6f5c308a9eb224a
fe2116d90940e70d
eae5e8041ae60d41
ebdbfd01e8e103e4
32efea11caf80704
16dc2025f1150b0e
172ae32f06d93a03
3ff94dcd141a1ed0
0e34e616d9f70bf3
e42d200f0d1d29f0
c90502fbd71331f4
18c811010d08dcf3
e435fcd9032ae4f5
f7f6ebff3803e4cf
e5f6d633def10116
03f71215510244ca
f4f1efe9e215481b
dcef100bfe11c0b7
1022e9141aea0622
300538fbef04f705
1831042ceaf6ee08
17d0ef040c201afb
182ae53004d83a01
3ef74bcb14191dcf
0f33e617d9f80bf3
e62e210e0e1d29ee
a4100ef82ad94c2e
23d6faf41f080307
011cedfbecfe0023
17ce24f8fa1e10da
e61e0f16e51b0025
38ee1ae12ff9e7fa
3c2df62107dce83b
f90a362c2d0df91c
1924e72cd9ff071e
28fc0edb132cdae7
02ef1d06e6f6f6f1
00db210e48dbfec4
0fdacd14b607daf8
18e84af90406e127
3f06e6f4eefe1b30
fad7fffcc904f0ee
a5130ef828d84e2b
22d5f9f41f070407
021cedfcecfe0223
15cd24f7fc1e0fd9
d316e1fe07baf5e9
f0ff1a290ced24fd
02f2fc1b11d8fe02
00e64d080bf202f4
251d060b9828073e
26b7f4d7e50a1acc
1d26f930d6dc19f3
fd032ee807fdddd6
f0281b31e3352d32
1df7100547f7d5f7
1916bce7f3df32f5
e7f330f00704dde1
d816f801e6d2e4ff
00d613ecf3ee22a6
d6010ff9e9e91202
1b0009fb25f9db0e
d417e1ff04baf4ea
f0001b280bed24fc
02f2fd1b10d7fe02
00e64d060af201f4
e748db23fbeb1c13
e70936e1f42dfef7
0600e3e5cd2a0f2e
d3fffbff1af514ee
ed1e0711e40f201d
05e4c8ff20054d30
ff06dceef0e7f8d9
e1f145f90ec8e1cc
c4fdf517efefef1a
dde10cf42df6cbff
e11ef427052f081a
16b902d71a33e1b4
d613ee20d7bbe60e
04d3fe1004efecdf
dee0f7f0f7f23618
efea46f71d23d1ff
ea49dc24faeb1c12
e80a35dff62dfef7
0600e2e6ce2c112d
d301fbff19f414ee
2123e418b7032a18
211817ecd7dbe1f0
2648d927c30b1a2a
05ec0b10371612f0
c8ef1aebe60427ee
fded29be310c15e8
f308d52e19e70627
2ab90de018bb1eeb
e013d602fe100242
fadb3102f7f8061f
0bfff7f8e0ef310e
121ef3ef081504e9
ee0b28e4fac90507
201e2e0308f1f6f5
25560505e8ec2820
c8cd13f4273af007
2222e519b7052b17
221716ecd6dce1f1
2846da28c30e1b29
04eb0b0f381411ef
0404cfe5e90f1412
fefe32f7e2e42dd6
122318181522191d
33ff27ef23feff1f
2c26e237fce4ff2d
afd323170cd3ddc6
e9eff7f1ed18f508
1bff20cb0af5e2ec
c910e406d6ff3521
27faeaf71801dc0d
0320f040e3df1e10
0b060eee29ed2ceb
1e4fe7f2b9cb0e12
e3e017d40c2a121b
f81b2de4dde65a17
2ada09f61b260efc
0504cee6ea0f1511
fefe32f6e1e52cd4
1322191716211a1c
33fd27ee23fd001f
e846c415f201f518
d0d90fef091101fd
04e20ef91ff910ec
0ccb2c0b21f6fced
f403f5d4f0f20138
08e41bfb0e0bd7e3
f408f5ddc51822ee
efebf3d7e306deec
100ec9f4f31327de
f8e80a9724fde5f4
04fbd619e1ff0a46
1f080ec556030af8
ee69f313e92106fc
24f9fc092fcdfad5
f4d5130bfdea3b0f
dacf02e2095626df
eb47c517f201f619
cfdb0fef0a1001fd
03e20ef91ff80fec
0acb2c0a21f4fbed
ee16edef05232802
3616f40d0ce4dbe4
e12eec1defd52422
fd093ad731b9ff14
2502dcebeaedfe11
05d514f61605e417
185be11c0112e71d
e0faf10431fcb8e2
3408c726e4ef292b
eca413ee05da0db3
02f4ff240aebedc9
17f705fa1e1b2004
f30d03cadde600ea
01ee29de1df0e7d5
ee29ff20dac7031f
100edbbe1205d9dd
ef17edf006232801
3714f50d0be3dae5
e32fed1deed62520
fd0938d52fb70014
1d28c12fecdd1e71
11db11bde4eaee01
0b08d1fbf7ec5113
36f311e82dcbf0ea
1bf5ede502f8f829
10ec1e2d0af9e82e
12ecf224dd1c4505
12f11df81cf803e5
e62c31e8f5e927ea
c7cb0fd620f9e7f1
311a2028d9f6f707
01081acf31f21b1e
0326c805eaffeb1f
240ffe21f2eef1e5
ea2a0430ddf81704
f9cbf0f72c271feb
1f27c331eadd226f
10da0fbce4ebee01
0b07d1fcf7ec5210
35f110e82bc9efea
dc30e8270dd7eee6
f4e811060518c3f6
f51ee2fa07f2181b
39d0dd411a1df9f0
0630fc07cdf6081a
efbb0db1281202e2
fff20bfee817fefa
b9d511c5e133daf7
0cf90b14041f2102
33f11ae75cdec7d4
16dbf207ef03e5e1
0d0f231323c610e5
fcfefe36fd0c1321
e7bcf6c93703c7e8
1110c809f5040107
f1022cfe1ac9f0e7
de31ea280bd6ede7
f3e811060618c3f8
f61ee2fb07f2191a
37cedf421b1df8f0
fd0c24060d0ae62b
153404e2030315fe
554305f9dbec0c32
d3ed12e9f520f228
ea2ae0fcc5fff3f6
f8f51ae719faf2fa
f514d90ce8242426
2a1ac4f1221cbfef
0040fd2eec182b05
f40a2d1a0e12f0ec
1500bfe8f01c6e08
d9e91bb12305cce9
f62323fbf414eb17
17d703cb2f0ef50e
e509d01c0008031a
04b21aef1ddd1cfc
fe0c24050e09e82c
173303e2030315fd
574004f9daed0e31
d3ef11e8f620f328
f7fe1837e5f707f3
e90412e1221b0cd5
07150b1f1b2aec12
eb000e1a500302f9
1afbf2f8e0284c08
3efd06d308f9f0e1
1c2d04ece6f927fc
debcfbbcd925c1f6
f808f418e31e4ff0
1fee2e23e5ee05cf
0d45dbeb032ef90e
e2c8f6d44605ecf1
13e5e903fb0ff635
dbc317c625f1d3f3
f505f119f6f608f1
33f422fd4233141a
f7ff1a36e5f807f3
e90511e0231a0ad4
08150d1f1c29ed13
eb010f19500002f9
031ac2dfb42d22d8
1f04efe808edee05
c113061bc807190d
efe718e10414e3e4
280f0b1ff8e3e3f1
f2c212c3e014f112
29f3dd24dddf0415
2bde08f5eaebdaee
16171e0dbf050f10
ffc4120ce200c6f7
2e25e91d0f231b48
dedefdd544c7fee2
26d1dc03dcee15d9
e4f819013ed11dee
e6ff1825fcdf2f3a
28d30e0d0101f4f8
041ac1e1b63021d7
1f03eee807edef06
c115071bc9091a0c
eee717e00514e2e5
025aeb33e4e01aed
d4ee12fb20f6e9fe
e312cb1af31d1cfb
030ee8e21ce00507
f435c420e8091702
ddd5ed0818f0daf8
1405fbf3f9f1f04c
d21a3213d2edeeec
2bf9d50ed2050de8
dfeff203e715d9c7
0b2a2ffae72d29f9
22e041c837fb3110
d3fafb3ac8041a37
f10bdc022be9f3e6
ce2b2224f3ea23cd
e9e909dcfd07d4d8
065aed34e3e119ec
d4ef12fa1ff5e9ff
e413cc1cf41d1cfa
030ee7e31bdf0506
1510d020cef61613
05d722e71e06f7dd
fffbe606000f3510
c5f7d00930be0531
eef517fdfa0a0e17
d8fbccdce20a01e5
f658d7f2e521fa0a
d6e918e80cef201f
4ae5e7fee11542f7
140b19fd1ee6f3f8
ec1bfc05dbffe53b
ecc507cb00e6dd17
e1050b260fcc27ff
1dccf1d735dbc7e1
0ff40c0cccdb141e
11c53fc5f215d108
160fd122cef81712
03d721e61f05f6dd
fefbe607010f360e
c5f9d10b2dbc0731
20f6edf6fd072949
00dfeefe1ff8dff5
01130529ef25f21e
05210afbf313faef
1631e2030401310e
df9b21df06fed420
10f31d023ad612de
e8e929da1bdce110
32092428a832181f
faf728ed2bdccf07
ecfb0609f73bd4f9
1dd8d6e42423f92b
0b29d338e9182927
0e09dbce423afef1
201ed40fd808fd1a
19ea2114f9eae5f9
20f5ecf7fd072b47
ffdfeefe1ff7dff7
01130628f026f31e
06200afbf414f9f0
18e708f9a31d0909
eae004cd1b0412f4
e61c0016fc001628
2cf01f0ef30dde03
e13dcd12240632f9
e803f0f60a3407f4
f722f9030e221dfe
f9cd1fc01dbdead6
10f9f93b0ef614ef
0cf5f3ee4ee5edea
08f127efc2fa301c
cdde1fd616e007eb
391ee424ee2825b8
b700001afb02f5ef
252afa2ddaee5dfc
2df8f2f102ea2cfb
17e607f8a4200a09
e9e102cd1b0311f3
e71d0116fc011727
2bee200df40edf04
012c0d14def92715
b6f31bdcdbe7e811
3bdbfaeb0c182aec
d4ff3ab32912f103
f829d8dcc2d630f6
040722041dedfcf1
da240f0b44f52f28
f3e801d822fef1ec
08110c02cf0135d9
06afe6b60ee10ce7
07fa0033f21f1a25
e7e4f5f810fc03f2
11040142f25115ed
2201fafd3bf6c6e5
ec1ee90c07140f09
e2eaee112f04440a
032c0e13defa2813
b6f51adbdae9e911
3ad9f9eb0d1729ea
d40137b12a11f104
4a0cf80ce52bd906
1c073df30dd2f7dd
0348f3ffd409fc02
12c3e0d7262bd40c
fff40f33fee909f3
12f107edfad3ffed
ea2ff6fbf5033bfe
da01eae32afa02ea
f176eb01faf32309
c41f0fef2011cc05
e8fcf36ed3271ac8
dbebf5d8120bd1eb
3a10f11911fe0d1f
f0ffddf0f9e8dce0
f907d711eb2213f2
e424ee3b0bd8ea07
4a09f90ce62cd908
1c063df10bd2f5dd
0548f300d40afc02
10c2ded82729d50d
0f22e721e12201e8
e3fc2407fb0ada0c
2810e42405dd2b17
e0f5d8c919c6cff8
1c151015f3fbe7e5
1c1b1eee20dad20a
2219e604c25c0432
07ce3a2a3eeae101
10350048f11b02ea
0ff6dbec2bea0ce7
04e4073033f4f0fb
13f4f1002deffb05
09191c16fff35af9
ce1eeddfe2160d17
0239f02efed84425
f9dafc1e21e8e9d3
1022e922e22300e8
e3fd2406fb0adb0d
290ee62504dd2b16
dff6d6cb17c5cffa
0b3013431601483d
20cc05fbf5f8d700
1a0cef16f2e414ef
b7c830ee21e8e306
0eeafbf80418f00b
f5d7ef005205e70c
2aec23f9d04c3af4
f609e4e92efcfaf3
1117ed110930d905
ebb9e6081721f6d5
fefc1f38251b0ae6
fbeb0af924a1e70b
1832cf22fa193814
fb0301c3212ef734
ebf3ed2eeb02ff23
f92711ffff0be711
0d30164216014a3a
1eca05fbf5f8d701
1b0bf016f1e513ee
b5cb30ec20e7e307
f822c7e6db2a10fb
0c0cd0e11e08f612
3512101d03050a05
cffa21fffef50022
1af14b18fb042f20
f302eacf34ead0e7
fd1d1921ff313be0
fe0c07c3fae7fc12
522ef8e7f3e41dfa
bfdbfff926d4f30a
1814e0ecf43fff0c
08c405eacf11d200
d7d5e3f4021116f0
1cd70fd94cf9f4db
27eb092efb15f211
1dc018b32a20dce6
f922c6e8dc2c10fb
0c0ccfe31e07f713
3610111d03040a05
cefc21fefef50122
fe3ae9f3d9380ee2
143415cd46e8c0dd
1b22eb35d7023f00
ff11c9e60bdcf2f2
150ee40308070609
f2f4f8c4230301ea
502a1d19e41d2b1b
f60e4de603f00219
3610ff4edae4dfc3
f5e0efd1f1d7ba36
0e0023fdf92c0b1c
1d0af9ef15f7daf1
120bf60614df08f8
f8c0edeffcf1f604
190013d505ed38e5
f8d40613fbd918c9
003ae9f4db390de2
153313cc45e6bfdf
1c21ed36d8043ffd
0011c8e80adcf2f2
011ff3421d0e231a
f22109021ffcee26
efec1338df162828
f1d9f00e45fcdc0b
1818fc3b16fefecc
fd211bde1b18001b
12591907f2d42f13
12c6e9eb13fdf1ec
2c19e32cfd2503d3
e6d0b918f6d0f1e8
27cadf20051504e3
1cf630f616f5ea13
1905efeaf14129e8
0d01081b0bc809f6
33050a30d70b3a31
bbe6d5d1ffe7f3dd
021ff5431e0d2419
f32209021ffbef26
eeed1537e0172926
efdaf00f44f9dd0d
eee6e80bd81232fb
10c4fa0de2281aea
1904e3e9072134cf
a9feda9fecc3fbf3
1b073113d20b53e0
ebfa18d71d05d40b
232220210b062402
1ad8edc316250215
0df30139f011fb0e
0015ddf31cdcefcd
270f0804ce2cf620
f9ee3001e7dae6e9
35032517fb230bea
fd0013f6173ce60a
0a0dfce8f12101e9
fabe27e718b6e815
ede7e90cd91332f9
0ec4fb0de42919ea
1903e2ea082132cd
a901d7a1eac4faf3
07085d1d052b0bca
e6e1fffbced0b4f2
0904ef28cdd210f7
d5c330bf31edc3d7
1503ce0aec31f8f8
09e803fc0312f71c
3719281ef81219f8
ce120efb3403cf08
e207f410cfff1605
2e1cffe0ffef0300
16fafd24f71f21e1
e5eefeede1e140d7
e0251effd611f6fa
e7faf4c0f1f1dde7
1b1c06fb1526fee8
b209eb121fecaf06
07085e1a062b09c9
e5e2fffbccd2b4f5
0903f028cbd40ff6
d3c52dbe30ecc2da
2616dc01ed1ce705
070d24d527ddb5f9
143502fad8d611f6
f51edbe5cde2dd08
2912ea22011c272c
ef3dedf9fbd1d8fa
0d211c35322235e5
23b8e0f12124eb15
0b240b12e401fe1d
05e5e2d403e7ff15
22f7f91fe90b0b02
3009fa1933dcda09
29f90654bc58fcec
bf1bfbe2fc100611
1d2dfed8ed090fd0
c4e7fcf8def9f0f4
2615dc02ee1de706
070c23d326dcb5fc
163402fad7d810f5
f61edbe6cce3dd0a
15f1f5f5380f11cd
d4040fed32e1dd46
02faf33412252019
e6f8fce531e210d1
0c52032df1fb0b2b
f3eeee11f4dbc8f0
0de300f2fe0b0330
d503c5e31602ad04
f507fa26eefd2824
d30135def7e60010
fcfc1d1aef29f8e3
cfb7e5f717d0e2f2
01fdf81e083115e8
fb0419170443fe12
280a0f43db2c04eb
03dfb8f81cfdf65a
14f0f5f6390d10cd
d4060eed31dfe047
02f9f53514242117
e6f9fbe630e10ed0
1e1beaffddebead3
c2ee13ca2a0ad9fe
16f115072c0f0beb
e7e60cea22b9bff4
fdfefe0df90a0be5
d9fcde1f02fcc7fa
07f30211ef022dff
fce400dbfd03db0f
400afe3dede40d13
51f135defeb4ceef
d8ed3627042716cd
07cbfdd9eb02091f
4adf1a19fc17d525
dae6e73f14cc1407
22293820ff252ffd
de15ffe423d9f203
1f1aea00dcece8d4
c1f011c92a09d9ff
15f015062d0d0aea
e6e70be920b8bff7
fcfe150a0434fcea
fccef41a1ce91ffe
310214190fe5fd06
0be724ed14f6d203
fbeb3d1df41a11f1
d3f00ecdf5f1ee35
21e41f08f3fefe1a
f910dae1d4f3d7fe
29ede310c4e718dc
05ebebc0f6cae6e7
0a27e80cf0022c37
38150f04f5fcbdfe
2edb060c2409f8fe
cfdc0d0154aadbfc
471c2114d84221ca
ddcbeed5f0fbfc42
fcff15090634fbea
facef51a1be81ffd
310015190ee4fe06
0be724ec14f5d205
33000d1111132a05
da05eece13d6f40c
fb1c0c3dd90011e0
f8da0bb4d9df14de
f0190ee50a011beb
f6e70cbc15e20e04
03c42d250a3d2803
d619f1253fe6dbd8
deee1a24201311cd
dde9e3c40b1df71f
0c2add01e3eb39cd
fd2bb90e14e5d705
33220905ff18f6de
e91d2b02080a2504
2b1edbe1fe1e2905
ccd4e0ff06bed6f3
33fe0e1112122a04
da06ecce12d6f50c
fc1c0e3dd90110e0
f7db09b3d8e013dd
1a1be81a0753f3e6
dac7d70003d1f221
21e50830e3402cde
121604f31dee071b
0715161bdeef44f4
f523ebf20be5f501
2204fb0a3002201a
0f07e0e5e8f00a23
f0ee15f2aae727ed
db06eafa17d305f2
0c2c160ef044294a
f9f10deac51a08fd
0f01e70cef363ae6
b8f825fd0709e306
fe180a331cd8f40c
b0fbb8e005f3f247
1b1ae91b0a52f2e6
d8c9d70201d1f321
20e30a30e5412bdc
131503f31ced081a
1d37f6c9ee1407e4
d0f9e5e1f901f925
15401c10be0e13f5
fc03f538e71ec5f3
fefb27fefd072800
c91ddfd0d7d1eb03
2b08f82bf2f501d3
1921eabcefe4e2ff
13130601f42b2713
d12b111a33ecec30
0f23cd350c0903ff
dcfc14c33af5dfed
11f819452c391ae7
dad9ffee03dcff30
ec213f1015160703
0244df030eca1df2
1f36f4caef1406e4
d0fae3e2f901fa25
183f1c0fbe1013f5
fd03f739e81fc4f5
2a181d1b2038f8d9
f9df311311f1ce43
25110f1b001602ff
0e1edcd824f3c415
07f8140ee6f93afe
e3e113febca2fae0
0c020836022751e8
b4f9f4cc080cedec
350f132cfbecd0f2
db08090b14d1efe0
fdcc37f9390402ee
ffd9bfe506f9f208
f9e31014ce01dfe1
1bfaf9f10fd7ca0d
24ea11e4e7f40113
d6e01bf008d60137
2b171e1a2237f7d9
f8df321110f0d045
260f101a011602ff
0f1edbd924f2c417
0bfaff1f020af71b
edf120d7e4b3fa1c
1af91a2fc63214c2
f0ebd3fc08f9eb21
eb0d1526c92c06dd
e8e6e102e7db06f5
32e02b3fec0402f1
eff0e7fb1a15f51f
4fdfebf8061f2d15
0df6e30700fb15f0
ffdffae9da0620df
00d2eb09000d0f03
0b47204a0f12e30e
cc1fdbeae7e3ae0a
15dbacf12cf840eb
d700d8fdeecbcb1b
0bf9011f020af81c
ecf21ed6e1b4fb1c
19f81b2ec83412c1
efecd3fd08f9ec22
0a13283cf8170e07
0febd1e0d3b9f807
ffd6e8e7030400fb
b40b0a0f04ca09e7
2d0b3351f71c11f1
e027e20104dec80f
1e1d071dff0befe4
05311fd61816e74b
0ff60c260ff4fcdf
d90c0f0ee5f401eb
30191611f4f91cfe
f21ee63a1cfafc15
fdf404f5ed284df4
0af9cdbc26e5d733
1349f8141afc063c
d7d9ef0cf4bbfb47
0b122a3af9170f07
0eeacfe2d0baf807
fed7e8e8030400fb
b40e0b0f03c908e6
feeff3ec4d060cc1
cdf7dae1dd0def15
25031a08fe050fc6
0e071c401cf5ce18
e82e2f51f25dcbe3
db16f3dc12ffe4f0
f9e21e2aedff3509
cffc050ef00adf12
15f1e808e825271f
c212d8d503e50a0f
17091b0eef14fd1d
fcddd2de1eef011c
f1e23d3dfd1f3e01
d1062e03fed511fc
33222f08003efbda
f0fa191be6f8ed1f
fdeff2ed4e030ac1
cdf9d9e2de0eef16
25021a07ff060dc5
0e061e3f1bf4ce1a
22e41a4af20d07cb
dc102d1f3de9cb26
332019232d211dec
e0d900f3eadaf319
090b3212f622fcb8
c8ebc42416faeaec
f1d318de14072ae4
ddf1ef02eef8f8eb
2e030e0a1921eb01
ea22ffb50dbfe016
05172e1c143d01e0
1812f8efeff310f9
0c11f0f1271a2017
fd4519ea23083314
1aed25fae42719e6
f9c9e4c60639c9ed
21e21d49f30e05cb
dd112f1d3ce7cd28
341e1a222e1f1deb
dfda00f3e9dbf31a
faff2a35fd04058a
edeff1080402ee05
1c271a01f70a14e5
ddf4010aecf20c15
0ff5fb3b062320e2
1f0dca14d7dcc70f
30f4ce15110c1aee
a50533fc16b9e232
39bb5a07eceb16e4
f7f5dadf1bf00207
1ee02c33e2390030
f2e2fff315f50c13
1b061b12102119ed
052c280e0ce40ffb
04100b114ef5110f
04ebc50dfad9fbe2
faff2b33fd04008a
ecf0f1090402ef06
1d261a00f70b13e5
ddf5010aecf20c15
2330ee2a0400d6fe
e503ed1ce91206e1
fb0f0f263c32f908
fce2260ffdcc9240
01c92406f6362c0f
cbecebeed601de2e
28ef15ee03150ffd
0819fbf9d202e340
33f924ffe7331ae9
f9ee0fc01de62414
27011a32e70823ff
eb18ea13efcb1e2e
0edd20f6e7fff3f6
d007c6e133dfc0f8
17e7231a081f1309
15f3f0fcf6192e40
252ff02b0400d6ff
e504ee1cea1305e1
fb0f10253e30fa08
fbe2260dfbcc9444
fcf5ff442ef1f3ce
03e334e3e9e80ce8
fcc916ee06071600
df0fbafbf8ebed21
50d823fa073125e2
e803cdef3b02e912
05e9cdfac04af0f6
f3f4d5e4eaf6f220
28ebf9420025f1ef
f306e61629d9e214
24380b07171e0904
cddaee0bf3e6de16
1cc00425fe36f4fa
ed2eb707c504f310
0f490d09f4ea1ec0
13fbe810d500edf9
fcf502442deff1cf
02e333e1e8e90be8
fac916ed060716ff
df10b9fef7ecee22
2d123ffffb241f23
e8f0e1bf0cd7f212
fb0c0636021201e7
d70a03edb4eceb32
1e010c0b1010e6f5
cc50150afbf7d9f0
11b50ff504ef18db
150cd6f701131012
18fb1526de0926f5
d2d509e316ef1c2a
1bff09e842f023fb
2238f825efca0205
35170209f41b22e1
f20fc401f4beff03
160c44240dd3fce0
0cd710152296fe37
2d103ffdfc242022
e8f1dfc00bd6f312
fb0c0835031200e7
d70b03edb4eeed33
e9c9fa0fd92d03ea
b1eaefdcfd0cfc16
0e1b34e417070724
2617eedadbd03446
f22b19f93b3c040c
10052bf7f73e051d
18041814120016c2
f426e5f5defcf716
0d1c3f0e07102ff1
c60af5f5fed80144
44140ad7b80118fd
e71fe5e408e5ec02
0cd5fe36173bfdf6
0a13f501d7d2f424
26e60bfa08193313
b502c90626f0f808
e7cafa0fda2e02ea
b1edeeddfd0dfd16
0f1a33e218060824
2716eddad9d13745
1ef8131aebfa2ff6
fb30fdec09d3f8ef
d8f820eefc10f2de
cb1beae201f6e30d
21fb160eead41e06
f235eee1c7270522
11ed0020eb28e6ef
0f02f814e3dbdf0c
ebf3380b0f3a429f
d5f1f2eefc0d0eeb
2b142addfb17f4eb
c4b8e0fddbf7e112
5efc183b062ee0fa
ee050eeddd94ec1b
ffe724c805e8e9cc
140e0702ecd3050a
1ef7141aeafb2ff4
fd30fdec08d2f7ef
d7f91fedfd10f0de
cc1de9e301f6e30e
09fe181a07151b1c
041af6faf30ec10c
53d0280a17fbf9d3
0a14e30c160aeee5
0ad0052615161fed
d0e2c403f6eeef3b
f2133a4e0e0dcadd
f717010effeadb2a
0f061d1a04f203e1
c311b6f3e5d5dbfd
0c1ac4142df8f4e8
dee1fd23efc41400
29fdf2dfd13afbd2
d71bfa0242e9defd
fcee20040442dce7
1c13f008a5f81223
09fd191908151c1b
041af6fbf30ec20e
51cd290816faf7d3
0a14e40d1609ede6
09fafef61f2022d8
03d0db26f10739fd
f0dc41051c061ae2
d51edf2501d7e010
2cebf6f741fef212
eee2d2d0ebea101b
efff000c0cf73218
0010ff0ff5e4f33d
022b352af42cf606
c2030afd0bce1b43
33fd061e312608dc
c940dddffeedf045
00f2f81224193eed
d4f2c805f8f9ed35
13c52912b621f508
102a14fc171d1bd9
08fafdf6201f21d7
01d0dd27f10839fb
efdd41031d0519e1
d61fe026ffd7e111
220a4009ed0617fa
011efafd20c61afa
fae604f82b07e6ee
bc11d8fcd8231923
25c0c2ef291ee5f1
0cfbb40cf3d22611
1514e0160b080e13
00f0ef0808e210fc
2efb3af8121a39f1
fd0dcf081dfee522
fae3072c0724ffbf
0cff05331305cb4f
5a31f52ff1ef12fe
f817df04e6fb0716
f1e432343b3f28d1
e128e1f1dae5f101
22094006ed0616f9
021efafd1ec51af9
f9e704f82b05e5ef
bd13d7fdd9241a22
ed102410e419ddf4
cfe4f00412dbe70d
e2ff150238062b11
08e10602b7f9011b
22dc28ea1c1a08fb
0e0c0c2311292200
fcd13af9ea11faee
a10dd900c10eda0c
f2e21f052f36f2ca
ecf7e40809da042f
59f0fb0817ebf5d9
bcfcffe7f6bcc42d
d5c00ced04e61cee
0b06e2f103e1001c
1202203bfc00d7d2
d637f3e40dbafaef
ed11250fe51adcf6
cee6f00511dae80d
e200150138042b0f
07e10602b7fb021b
ff1501f3211ada03
effdf7e5fbdc23ef
0df9362726ec19ee
eb16d227eb15e6fe
10eef4f8d80708fd
ff131a02eb0ef219
edc802f0f92cf6bb
02e9f70dd2ebfc13
0eb703111118201a
f0d0caf503cd04ff
4dbe2825e128f5bc
020cf40be8c80c0c
26d733fd0ef0e3ca
940ed9e4cdcdfa50
cf0d131b131534d7
eff1e2260428f1f7
001500f32218da04
effef6e5fadc22ee
0df8382525eb18ed
ec16d429eb16e6ff
11151218f305d1c9
dbe3b12e0307e83d
f6e518141f37fd01
fa12df0e27fdee2d
06f306f7f506f00d
0811d40dcfbc0f2b
25fdc217c01bfafc
fcfdeedc11eebc25
19d90b041d1d071a
fdeee807d64229f1
31e92fee0417f4e4
f910ff22d5e81430
21bd110f4226fff2
de10f2f88cf5d9fb
23f32a0802fe1aca
1625ede214ebfc08
11141317f405cfcb
dae4b2310307ea3d
f5e619132136fd02
fa12e00f26fcf02d
05233fe717ecef02
e531befddcf4052f
0513f00cf442eb05
f1ffff02dad63aff
18071be8300016f9
db1ac4ec09d3cc1f
fc0d20da1adde6ec
ec3d0fd2dee6ef4e
11f918d30de7f399
fb16d8180b00e314
45f0de10141f22fc
f2fdf00ef31ebb19
2609052ff339eb17
1246cdf1f3d20d0e
d9c609010c30f0fa
ea09faeb00151a0d
06233ee416ebef03
e732be00dcf5072f
0513f10df642eb06
f100ff02d9d73afc
fa0515e4130905f2
b7351d07d7053a0b
081f02082709a5ed
f41de813ede6da32
001c1304d9210009
ca1ec8f5f102e920
36cd2ae8dd3c1aeb
e609dffb00f21925
f7e30bea1513f90e
3902ec00f90caf37
11e6140b21fd2eca
f62103daa9c80627
dc290bfa29f80319
d158c50001f51510
1fff27f8effe0ece
fc00f5e7f1e828f2
fa0514e3130805f2
b9371d06d7073a09
091e03082707a4f0
f51de914ece6dc33
1fe419000fd5e7bb
072effecce031cfa
092103db1d2b0619
28fa07ff1d0b1824
30241101231ffefa
ddea0902dedcd220
e6cc0fc641fc12ed
e10905340bdff024
11ff4239310720c3
ef0ec8d705f3edf5
fbf619f6d017f5ce
df41f8f8edce1bf7
0ade02083ef8d61a
cc21bfe916e42709
1cf309de21f505b9
1331c1fd13e0e415
1ee319ff0ed5e4bc
082effecce051cf9
0a2102da1e290719
27f906ff1e0a1a23
fed0460d3e150dc6
faf10fe1daff2518
19fb2be41b34cceb
d5e2d72ad7f5044e
01ee30fd3b2bf7f2
e61616e6e9f90236
2dce0c1d1a0e3403
f6f4befc0decfaeb
110213f2f715e8f6
142adbffecf52a26
e7ce1e220dc6130b
e404032811dff726
f6e222d810f822de
d1e400fb2c2efe12
e6d4e0ebfe0902cd
de2cfe01e3b70cb8
fcd0460a3f130bc5
f9f10ee0da002516
19fb2ae31c33ccec
d4e3d92bd7f7074e
cb36fdf9d80403f4
c9fbe712f3d60866
27c4f0ef09f83af9
e81300f4db2d2ef6
fbbe40f8232ede15
e203eb1cc5d62a19
30de26cd292af1e3
0e15cffdc72f044f
26f51504173005f1
090622140fda1e0a
09e117112511fbef
f9f109190fdcdd0a
e8ec261e28e51b0b
0f16febf0e050b14
1de23af2061c09f6
e71fcb0afa190821
cd38fdf9d90503f3
c9fde813f1d70c66
25c3f0f009f83af6
e914fff4dd2f2df4
fbea3ce841ff26e7
01d0ce01e8f4e71f
fe171ac3edf6fae2
0122db1010d61cf8
ef051317331fc501
da23c2010afa11fe
37f7df32f32a15e9
d4321032d7012709
0cea100b051cdcec
1726eeeedc12db39
0ade130bff27fae5
f651e12ceafef4f0
0de8130ddfe300c6
da131409f0b80909
f94433f81f02f8db
fa410ffaa82f0918
faea3be641fd25e6
00d0ce03e7f4e820
ff1718c2ecf6f9e2
0222dc120fd61cf7
21fd1b0d09f208d3
2b2005ddedd611ea
140211fdf32111ec
0d14f5ecbf0dfc38
1be130e1382007fd
e22ebf21e9f30431
10dd21fc14fafae6
12d10c1ee8fc0bef
29ef1ace103f07ff
ff24e60bf3f003f5
e6d73cf2ce26d7fe
ebeada1e25091f26
14b30beb5704edd9
eff435f8e010f923
eeebe7f1f1010e9f
d317cec0d12321d5
21fc1c0c08f206d2
2d1e04dcecd710e9
140111fcf42110eb
0e14f4ecc00ffe38
0a103304271df2ff
ad1ed9e10ec3e4ed
fdf81df0fe1aecf2
f64508d6e6e80429
fbf405080707fefa
d913f3e60bf9140a
f4c81bcd400110d0
320fdcf6250b11f1
200c1bd0f8f20ac8
fdfde0e1d11a10e6
18d551fb2ee3e9f3
d702d616dd07df50
cbd028d70f1604e6
e2104b0dfcf508f7
1308f2fa2f05ccd0
1e180e41d2e12325
0b0f3302281cf2ff
ae21d8e30cc3e3ee
fcf81defff1aebf3
f94507d6e5e90629
39faf9f7f2e8f000
f7ebf8eac3f50911
e6091bc8efe0e0f0
f21cbd0306f11a1d
d5df2e1816fe0f0b
1e0ae707eb10f031
15eced14041507ea
d831f91deb0d3bec
f6d73a080b600cd6
e5fde4ffdc060317
c7de17ff160bffee
000df2eacddfdcfb
51b52dc1060d15d5
e400d527d4efd517
f3c0ed090f18b6e9
ebe52722dc1d4323
38f8f9f7f1e9f001
f7ebf7eac3f70911
e70a19c7eee1e0f1
f31dbe0505f11b1d
