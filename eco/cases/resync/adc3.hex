fad31e183d1406e1
0a20cc28dedd3b06
fbe8d92f0cf6a9de
fa09d0dbcff71ee8
26d01f19dff4f7b9
0911e3f4f00eec12
fbcdfaec26e9f1d7
2a06e426fcefed21
39dd01d90226f233
0913e221080e3622
0dd8faca170213c0
f818f611edfd35c0
ddd019c32b100620
02000af5cf140434
283015dd0bf006cb
06dde417e9edf518
edc904dbf3d805d5
ecf5edf30ae7fd1f
bfe82aef372bf1cc
ff1ef8181f2947cd
fdebe7d62813c4e3
fc0720e0faca0a08
0ec708ef15f81f02
dc22e9f2eff10124
2321fbf3fce8c8cd
ee1e032dc8ff0e1f
07eb1f0c1ae739bb
eb19efffd811f70d
d80234f042f5e133
de23de25f50445fd
e8b439f02119fe18
07dde316e9edf518
eec804dbf3d805d5
ecf5eef30be7fd1f
bfe72aef362cf2cc
fc0cce0ef305f51e
35f816dceb0cf42c
1ed3c908c20207fd
1bd5181501f219f2
281307de052e0008
0f01e6cef71fd9e2
de66cd59e8d20d3d
f0fa010238e1ee27
1140150efe151216
ccfefbf23c2a0a06
214bd507bc01040d
f4f936dffa0dede8
e520f103fcd8312f
18e4efeb09fcf5d6
fcfcf000f7fd2023
2912031142dcd8e9
fc0cce0df305f41e
36f817dceb0cf32c
1ed3c807c20107fd
1cd5181502f219f3
edf1e042ac071df7
43f42a22e7edfc0e
f622250a20fbeff0
f80109d9033bd0ed
0527da24e4f00be2
e7ea01fb16efe7d4
ef02ed0639e14606
e4f0340010e6fdc2
fe18eed6b8f6db30
15dc25f22d02dbe4
f844ee05bf150c0e
10eb0acd13260605
2113062cd1daed46
c8f7152ceee8f5e3
e121ee1cb90509ff
f8f2f1dffacedff5
edf1df41ac051df7
43f52923e8edfb0e
f622250b20fcf0f0
f8010ada023bd1ec
ff0eeee7f42e1021
220235ca0029db25
01fde0e0e5020fee
e1e22cea0ed9c71e
e615260df108f128
13e4f9e8191a16e5
e240f60add032540
e0edeb2d25f72800
f01de866d90ffb1d
f8031c0c2318f209
240e0adcd8f2eb25
26eb03f6450b0c17
f630ce20d5f20700
d1f32abfc0ecded6
fc14f9040aec5e48
05ea15e10f13ede2
ff0eeee7f32e1021
220336cbff29da25
01fde1dfe5010fee
e2e22cea0fdac61d
2f08ba17e8f3db0d
f0023cdc1b0bde10
020efe09031327d5
0e280bde24f51ae0
3dfe0808edeb1010
2ee600db1629e4ed
0718eae02d094c60
dcc20fdd082bdf29
f5010f11e40bf641
19ddf7df3ddbff02
fd35ffd4e1e832f2
dee6110a00f0ff0b
e72cf318f5e9da01
06dc150a180ce0e8
ee1fe615e3210f4e
53ee1edb3de9fdda
2f08ba16e8f3da0d
f0023ddd1b0cde0f
020efe09031328d5
0d280cde24f51be0
2a14f317ffec16e1
f4e11efb2f0f12cb
146d0fdb0fd51215
18d903cd22f30cf8
dd14ee3cdafc0c5d
08ed110913f9f9de
cfe8eb02a81f38e5
e5ea32d8221c0724
d928f42cdafbe51c
fe2316053016ddf6
eb1b14fd10381016
a8d4161328dffc01
cf03d524ee041021
f5f524f70911f6e3
ff05e51d220d1720
03fce808f11dc10c
2a14f21600ec17e2
f4e11efb2f1012cb
126d0fdb0fd61215
19d904cd23f40cf8
0a18f740dae52a26
dbcb14f6360af002
042ae1f1ea240b28
0af346d540f00e1f
ec1bfbeef1e1021a
21ec02e425e7e094
e003e80b0cf6402b
2a0afd1b47e2f500
2805f20820f4e8ec
e5ea1111e6211400
eb15e51017085bf1
05c92000151035e0
e216d842ea12e6f5
e5f0f900fae8d30f
24211132d1c22218
0d0df6ff28eef8da
0918f640dbe52a26
dccb14f7360bf002
032ae2f1ea240a28
0af347d640f10e1f
e72a0638c5da2946
d90f1410412f0102
0d23d7fed209dae6
01cd33063800e7da
e0062b0b2b0d293d
05cc1ee544fef1e4
de48e7fe0fe2def4
1dce0fbf0715ffc6
f7360ee9fd280d12
ec2b2ecaf4e4e104
15e9f0ecf6f54e1e
f10812f5120ad5d3
14ff040df611fb05
27f1270a2de6f305
1c38e909f2f00df6
070afdcf05f21129
e62a0538c6d92847
d90e141040300102
0d23d7fed208dae6
02cd33063801e8da
1a1ff129cd05fc29
fdbee5eb58db18bb
eb06ea0a02f013e7
021415d61b3c1503
0b18eb04e2e40cf7
f3e01ed92efcef02
f21aeb2bfcfb4217
d8f5df2d18130dec
2144da1413eb282c
1828e3f1410af815
28ece6f4fb23012e
37b51c23eed1f0f3
18fce8d6ed22f507
28de1bd407ebe205
d92adf28faf65008
15fd24df0125fdcf
1a20f129cd04fc29
febee5eb59dd19bb
eb06ea0a02f013e7
021415d61a3d1503
0f20ea42fa07f91a
f8be0cbffef5f2ce
edee16f6f5fd1024
19d01dfe29f00dfc
f336cd252fe9f5da
eae321052716b7e2
5621b9f3c60b1123
13da11054d0d09f4
09f7f61ed3ee0323
0be2f10b0c19260c
0e1506fcf1302a33
30f3f8c639f80010
1722f8ec080a3be9
fd032418180fecef
d0c6131aec2d0206
14e821e3f23ccdd8
0e20e941fa07f91a
f9be0dbffef5f3ce
eded16f7f5fc0f24
1ad01dff2af00dfc
f602eb01f1f42915
fee1ed3435ff0906
29130a14bfd7f6fa
08121aac0923c908
1218d52309e7f313
0ae2d5e939fc2be9
0308ec1320074832
d6e3e0ae27fc19b1
d020cdf1d2171d22
10d612ecf903f1f9
02f8caf1cbf719d1
3df1edf42be500df
f106de06fb11d61b
ffbd2e00e2fcd3dc
202ce6080af53ff5
fcf5250a26e5f0ff
f602eb01f1f42916
ffe1ec3435000906
29140a14bfd6f6f9
07121cad0923c908
2b4bc7001714013b
1527eef13c0f1bee
d8151e1cf3f90ffc
f90c1417183cbef3
404704fed2e61bfd
f4e237fcf5ebf1e8
2f20ec16dc0b261d
09c6f2dd382a0ed7
f727e8fede07ed23
07cb0cc51e0106fe
23fe0028d3f33629
072619ffe7f91f18
fc18f7d9dbee18fd
25de13d424c6f7e2
bbf1d4f5150436f4
1cfd21cffee1f1fb
2a4bc7ff1614003b
1428eef13c101bee
d7151d1df4f90ffc
f90c1417173cbef3
3113fff3c4f2203b
f9f52ded2fdbc9d5
debaede8c7dd2746
d8f003e9f308ddd2
edfed82500f6e4f7
05d801e908ea1d0f
fc1fcd07e8042eee
1acf2c11f7053cf7
0e1a260a1317f60e
1be50dd719f1c0ec
0611f619deed181b
04c63fd6292cf718
ee4309efc553f710
ead52dd7ef12e0d7
0cfd1a06e6d005df
23faf6ef0c04f1f8
3013fff3c4f11f3b
f9f42dee30dcc9d5
dfbaeee8c7dc2646
d8ef03e9f308ddd1
eb23171a200a0c2f
f4e10f063505d2b2
f501f1f9aa0de8f8
fcfe1d25120ce1f3
df081629ee3c0b26
01ea33e7f22ce4fd
f8230f09f207fc00
d1e1f3f7f1091805
f51dd11e262119fe
01dcef1f2516ea24
0c04c41eac3618df
10e814ce4e12dce3
2251f2110ed7c702
fafd3df80ff815dd
f003f413f2e25331
110a13da1d1ae0d5
eb22171a200b0b2f
f5e10f063506d3b1
f501f1f9aa0ce9f8
fcfe1c26110ce1f3
1839db14ef1e1a04
d2d831e3f1d812ce
0517f9f0d2202346
eb06e929060be40b
0af8f3051ee0d0ff
14f13e0c19d90b1f
fdf4301908f92111
f2cb2fe627f20cec
1d412f1801e8f80d
1e08381210fcd4f8
2d030027be05150c
25b830e91023ddd1
e72de518d2dd0224
09080ffc5e19d600
cddcf31c0cf90602
28dafcc41e08d2f2
1739da13ef1e1a05
d2d731e3f1d812cf
0417faf0d21f2247
eb06e929050be30b
ef10f118ee17f810
f0f219ec19fc0606
e643ec0cf62b44ff
e000f8f7e735f0a0
df0bec18e2e10ffd
f493f9dc03dfebd3
f605d424eefd19e3
e218f8ed2b1cafd7
0ef6fad1da0c1f66
14dbfef827ffd7fc
0425d8fef2fe1727
eaed0cebe70929fa
dc17e01208f1d2e2
f4f408c453221031
0b03e5e1cd25042a
20f219f114fdef15
ef10f118ed16f710
f0f21aec19fd0606
e542ec0cf52b4400
e0fff9f7e634f1a0
02031c3215dd4012
0a121ad239d6e8cf
2067fdfacef110fc
e21343d8ee180b03
1520e510dfeb0ef1
10e23e0414e2e8d6
0c06121015f80204
0ef6440028fff9f7
d00ec00dc12806e5
15fbeae234ec0003
f0432444bef41a63
0aec0411f5f0fbd1
e412ebe7e6f60d04
efffe60f14051d1c
1607eeef2be02a31
f9ca13e41707eef9
02031b3216de3f13
0a131ad23ad6e9cf
1f68fefacef010fc
e11344d9ed180b03
de11e928cd2340db
1eedfdf60f3a0e01
36f6c4f710ba071c
01db0efd23ef0dc6
ee22e8fb08fee4c0
fef412fa42ff19b5
2cf82c13fa06d638
02dc22e1f921c2e6
dd21020202091e0b
f3243ef004e60301
ec43fe1f0525141b
edb71a0c2d0ed8e6
11f21afdf114120c
eee3feee411ae1d4
ef25fc34d2222f13
1df73ce81801e31b
de11e927cc2240dc
1eedfdf60e3a0e01
36f7c4f611ba071c
02db0efd23ef0ec6
10ecb90eb40639f2
0a2800e8200e050a
fb481821f7ea0206
efefddc1120ff9e0
f30dc942e9231831
38c701f4ece9fcfb
1831f10bd4ed26e7
f2e219c90a2236fd
39fffd0313fb0524
29e433024fddde18
f513eede2dfb1123
0be8e7fc22e8bae0
f731f8eaf1ce0e23
14f05114ff01eccf
2e22f9fee10b032e
0e0cfded31f30e07
10ecb90db4053af3
0a2800e8200f050a
fa481821f8ea0206
f0efdec01210f9e0
e30fb2ffff120125
2bec0cd71a24e509
0118da16dfdc191c
19f2f4d2fa0d05dd
191906e4d91fcf0c
cad0400118eaf9dd
ea3ae744c7ff2afc
0ae61c1a0f08f009
3a1d05feccf30d04
06f9062c0efd07e3
f7d9dd22b3f438d2
12eafeda3500f2dd
f8f61f1ee4f11344
dc0021e5f603f20f
f242fef6dc0bfa19
07e1f2e096dcc8e8
e20eb3feff120125
2ced0cd71924e508
0118da15dfdb181c
19f3f4d2fa0d05dd
f923fe4aebeae832
2aff23bd0d17fec6
0539f6fcc6e7f6e7
f4dcfc3d1a1f13f4
e506e322ee11fb3c
e9ec45e4fd13ecfe
11d4f80bf8373543
ecc6180419250ce7
ea20fa23fdf6592d
20e40215052ef435
e92f02ea060d11f9
ddfcf2c321d7dc15
05f4d516dc340ae2
10cb010bf91ecedc
0e030306be240d08
ecf428f626f404ea
f923fd4aebeae732
2a0024be0c17ffc6
0439f6fcc6e6f7e6
f5dbfb3d1a2014f5
e5e7f4dbe513e1fd
e4dcdc011baf0efe
fd23d31911e40a17
f70e22da06e9f2e9
131ece0cc7e90afd
07ebf40112fa01eb
f820bf1bcac71c1e
061201f522e4c509
db0954faffc9053d
021530ff4119ea95
f704faecd4ec09fb
03c438d5f8e4e005
1f2e091bf80434ed
fae002dd03011103
1a2fdb4b0efc1e20
20c31f041df8ef01
e5e7f4dbe513e1fc
e4dcdc001caf0eff
fc23d21811e40917
f70e23da07eaf3e9
1312fdf821db1c2b
ebfb05f30604ebf0
e5560128ee04ea0e
f3f7f310f513f8f0
204400160d08304a
2a0aff03f4e9f516
d83214f2c1f10f31
ccd92ff53b04e423
1415f204d6de13f4
def628e423f8ddf2
dcfcfd33eeef0439
48e319d94eecf4ed
0afbf646d121e713
d8e418efea10ee08
c40dd6cff23220da
e81846ee2b1207d8
1312fdf821db1b2c
ebfb05f30604ebef
e4550128ee04ea0d
f3f6f20ff513f8f0
0106de0f15061156
03e9feff17f600c9
0528dcf7e4db0309
f801f3e21a22ddee
fb13f0200c352a02
06f006fafc27e501
5220fb00f0df0fdf
0eeb0fec30e4f80c
a5021119fe24eafe
d6dd19ff21d7fbda
ca0ed108ddfc10f9
c61d3ab557f8e4df
fb19c7e901ea14ec
15b93fcb2bec12fc
e7103bf9dcf21a0e
f5d1e801fc24e7c3
0106dd0e15061056
03e9feff17f601c9
0428dcf6e4db0309
f801f3e11922ddee
ee14030fd519d5d2
cdd3e61de90ffc21
270cf023b5081335
2003fafce3ebcdea
e62310fbf4bd27ec
100a3808face0dcd
02150e10be23091d
35002be41616e2d8
16ddd427eafee729
efeffae1080afefd
fe21c5171eef250b
fef014d3f13debe7
1318f6ebbc16272b
e0cd01de44f40fdc
df39db0abdee1a0d
13ce1ef9f2e7d516
ee14030fd518d6d2
ced2e61de80ffb21
270cf023b5071235
2004fafce4ebcde9
26110114cdbf1ff3
01ed22fb1c2af1f8
15e0c315e90c2e19
f9e60fdb23c314ce
3309e923e5041133
23ec3c14211ffef5
075b020ec0062308
f7dae70c02c40c18
f423e231f4e7fe14
3a0ee6c30321f400
e401190d22060319
fff90cf23835e1fe
f209e1df1d174916
29bbe30425f823e8
e507ce18f5032416
bddf26fd11cc04f1
26110114cebe1ff3
01ed22fb1b2bf1f8
15e0c314e90b2d19
f9e610dc23c315ce
010ac7ef24ff021b
e4131bef1f1fdffe
e73ce1fad10314ff
ff020d092cfd2de3
ed3610fd18d60e1a
dae200d1fae2d812
0f14fa02cc08fd0d
f01118e712fe03e5
fa05ff3904f20c23
3c002dd20fdbe9de
dff9201eecd0102a
ee162305f3d1e4d2
dffbde1cbde92ed2
eabbedc627c10ce9
3d47f8eeb8ef29f3
25a91f180d1fefec
010ac7ee2400021b
e4131bf01f20dffe
e63ce1fad1021400
ff020d092cfd2de4
ff36f41add193e01
d2e415e457f1ee02
d4f9c3041ae753ee
2127fced0afdcd19
fa4cf907f5ea1d01
e0e11fff23e807fa
f91c001dece0f905
e3d413ddff0cedad
1829120911360bce
24ffdfdd2eece3c8
d615cd13deec0a0b
ebc716d8f51d13b4
e316eb00ede9eb0a
f1f016f6ebde04f0
39dbe3f2cff3f930
25020314430912e7
fe36f31adc193e02
d3e415e457f3ee02
d4f9c3031be753ef
2027fded0afdcd18
07060c20fccc1c05
e5fc08f3ea041ddb
04f4fe2bf605091e
46b101d709e3f9f7
120aed09ec0a25fa
09fff0f32aa7fbd5
1e051002e1f2ed06
1ef62a2f21edc4e7
f853c012f12b4230
19e9fd18110c0cd0
fffde53cf1ee18d7
e2e715d0262704fa
f73f2d0cf71411e7
e8e82d105517d4f1
1a12b5160b03df16
19021ffe2644e2e9
06060b20fccc1c05
e5fc09f3ea041edb
05f5fd2bf605081e
47b202d709e3f9f7
0b0dd930e8081af0
dcc818e9fc02f4e9
f914110ef9012a0d
fcc52703eee6e1b7
0bf0e5fec02c2edd
1de741043a0fe6ec
f747d12aeaf6d80f
fbf8cdcb0dd0f6fe
e614e11fbdfd0407
170bc4ed246f2b1f
1afce5fbe61b1d00
e3eedde8ee0cd6ee
e731fbd3ea040506
ffd313f1f61001c1
0f04d127ecfb043b
1d17251418f9dde4
0a0dd82fe7071af0
ddc718e9fc02f5e9
f914110ef9012a0e
fcc52703efe6e2b7
ff1ded0ce61314f5
d50b090324120fe3
fbd6fb12b50b19f3
e9ce09f50cdbe0e4
dc1bf70407e31d0c
dcf911d1e300dbc5
09211826e60011f6
4bebeffe0119eecf
e92df72ed025df16
f6bb3bdf46dbe4e6
0c25f5e3ffe91a04
01e13b2e0d13d9c7
eb1e042026df0000
3dd208c11d12fbe6
3cff9f04dd0323d8
ec25e90223f522fb
ff1ded0be61214f5
d50a090324120fe3
fcd5fa12b40a19f4
eacd0af60ddce0e3
012fe41cfa13e324
efaf1a062609e121
ca2bf7e027322652
14e0f3e4e5060eed
0a04c810dcd82310
250629e20e17d329
0905da28f51a0a05
23fa27e904fce1c6
0f08eb0df10923fa
daed04cf161a2a24
d1191ffdc0dd09f7
dee1041e14dbd9ee
17141feccaec0a39
082a43df130ae0fc
06380221cb1b2443
d9faf3e22d0e24f9
002fe41bfa13e224
f0af1a062609e021
ca2af7e026332552
14e0f4e4e5060fee
18f4d90dd6fc2230
f7fd32de1ce815e8
ee0af908ff1f2e25
0b1be2f9f91afb1c
dfffd1060f2319fd
1fe2e5c02523f7e1
0e3cfed807f41c27
04d30ff21ee1e318
293effe9dd17bc04
e2f01dcb38123d03
f9281000f6e46dea
30d61ef43ee3d7e7
030c1222d8e72d25
f9dd3fccff1ce6ea
0d1bf004ec08c122
fe0a2407040ed2eb
18f5d90dd6fb2131
f7fc33df1ce815e8
ed0af908fe1f2e26
0b1be3f8f81afb1c
20fdee103b0130fc
29d23ac92c030bd2
d714f34af30b0317
35eddaec1c10e8fc
122be01c18ec1adb
f62b4001fd06dee2
0914f612bef1171c
e9b81fd00715cded
e10c06e8fff6f744
fbf143ec161ee3f3
ed26f60ff80e12c0
e9ea0ae5472bf1de
08f0fdf2ec4e0e12
dceae4352ae510e3
152b2b12c40cfb0f
08e6280d27f40ced
20fdee0f3b0230fd
29d33bca2c030bd2
d714f24af30b0217
35eedaeb1c10e8fc
ea34f3ef0b07160f
d1e718f3052716c5
e8efe01d04fd2218
0bf519d124f6070c
09c9c5faef184c07
e4f803e1fa04fbe1
d300e1e2e2e0e91d
1eacd81a2cfbe30a
fcfdf7d1bfdc19fa
00fc08c541fd05dc
fe2f1148fb4bf806
fada31080df7cbbe
3322121ad1120d03
eacc17c729020019
db1aec05f7c7302c
fae115e4eef20a19
e934f3ef0b07160f
d2e618f3042716c6
e8eee01d04fd2218
0bf51ad224f7070c
f023c9f4d70a4bfb
e029f6fed5f9dffe
d5180f20f2f11a2c
fa1812e2080bf9d9
1d30060ef70a2d11
51190ac90bfaed09
2e3aee20d9ea1a2a
f0e30fe4312f04fb
ca5fe91ed2f04244
10e51ed9f2dd0b03
1ad80214d70ee1fc
e6f91b3f0bfe0614
d80cebdee304e402
e7b51a081b14fdf9
3a15db22ea090928
15ddfade2de6fcf1
f022c9f3d70a4bfc
e029f6fed5f9dffe
d4170e20f2f1192c
fa1813e2080bf9d9
0c2e1a07ffd903e4
13132de60d0b07f5
d529dd05f9f1fe25
04fccb35f4131317
fa18b818f62d0f0f
0fdb26ffee1505ed
06200a2fba064f11
fed70c0d37e1edf5
193ad432d81f242e
18afdfed20f8fce9
1fc2f9ff37210015
d7e602f6f70bc419
0afce940caf41902
14ea14d52304ffb6
0403eb23ad00022b
06fa2f201c1ceb01
0b2e1a07ffd904e4
13132de70d0b07f5
d528dd05faf1fd25
04fccb34f4131318
0439eed5de33e31a
090827e0f9d005d4
040eec2ce3def00d
f10cf8e5371afbdf
1f42070bc823ef26
201ef6ea38f3cfcb
ede905d6cced3ee5
f0cd33de0df5e5fe
082efcf8e4ee1006
06ad07cbf314cd06
dd29f814fa1b2d29
f8ffd8e21b160f17
d407a10a0de1ef0e
f30a22141b03e50e
06f6e408ef111d3c
ddc308c9de21ea15
0339efd5dd32e31a
090827e1fad006d4
030eeb2ce3def00c
f10cf9e5361bfcdf
40fe212fded5fbfb
07f12bd0f5ed01f1
130ce2e5f7142f12
0ad7ec1a1c1f0cc5
f404d9f7f028fc58
ddf32b160f1dd2ef
22f1ce27fa13f928
ffd3dad72ce5ec37
404ce40615f12f19
140722ce0ed7e4eb
c42f0606e0f81001
1ce611d82711e73e
e61d28e605db19fa
16f806e92f0a14d0
f310d8fee917062a
1ae72fd24005e907
40ff2030dfd5fbfb
07f12cd0f6ed02f1
130de3e4f7142f13
0ad7ec1a1b200dc5
2014140ece0e1ff2
131a1be22beef5de
edeed619d2e7f768
09d1140bf0f0fe15
4f2dfe21dff13233
290f2ad9fbe9cce8
f6020636cd141905
f306fb0a402d06fa
f7ef0a2705370934
08e724fef536f3e8
0930cb1d0cf5dc11
46a703f418fffd0e
0425e3ecdbeaf7c9
ebe4eff6f304fdfb
fa3ee110cdf93822
e5f20b1cfddfd80a
2015140ece0d1ff3
121a1ce22beff5de
edeed518d2e6f668
09d1140cf1effe15
fb0cf4fc28184831
ecc0020d2d04db20
411309f6edbcf42f
e9f9231cf5ead5e9
0012e1fffc0bf332
05fd1fcc09fdeee9
fbf4f2e7e8eb0e29
21f205cd1c1524db
0233f531c2c60ae0
0bda31c82201e8fc
e22ffc230b2af6f6
e6fa0e4308e6f201
0e0d07441c0d0b08
21d815c657e7d5f8
d61d14fbcbee2e27
f40d2eee33ed1910
fb0cf4fc28184832
edc0020e2d04db20
41140af6eebcf32f
e9f9231cf6ead5e8
0d42d813dffc424c
08f4fec8270511e3
ea12e220ece0ee2e
0901100ce308db01
3f203711f1eb2efa
f7f321fa36fe0d11
4338fced020ef028
d80521cf2bf5dfdc
0200c731f9070522
f4e008d31011e02c
e3e4d0f7ee0ff02c
dad9eff906261602
c82d0cfee2164322
45d5320ee7f2c61c
daf4f914d107ee08
0fe8fe0940e3f40a
0c42d813dffb414d
08f4ffc8270612e4
ea12e120ede0ee2e
0901100ce308db01
f511042119203ae4
1dea0efbfb0cd2be
d5070b13d4ede21b
e2f233fb163bf712
16edda3abcd5ef17
33fceaf632d5fbf6
262e0307d2f54f1d
e52238222cc9f5fb
e91b1c18fae40d0e
17e13fe9fad3f7e5
2710fd1cf6fafd00
e6ecfdd130e5f6de
570ff40be9fe19f0
15c0111013e5ece8
e546e30d0504f83d
2cdc1afcfd34f713
f511042118203ae4
1eea0efbfb0cd3bd
d5060b13d5ece11b
e2f233fb153cf712
2fe1e823bf112813
eabadcdb2afc13f2
0606eef70af7fb21
350313ea19f90426
d318bd27e022d514
fef8cbfbbf07e91a
ef45e21cf1ee40f3
f2eae2121717ced1
fe25e202f31e3ffe
f7eafff340d102f4
e416fde5eccaee2e
fb0efb15f6ebedf5
0604e23ad4e12912
01ae1cef4118f1e9
f705d717e3fe121e
d4f448e2eef906d4
30e2e723be102713
ebbaddda2afd13f2
0606eef60af8fb21
350413ea19f90426
f135f4d809e61e4a
d8e721d80e16ef01
041cfddde7faf431
f82b24d3e60e03e6
0211d342f91c0ae2
1be0fede0af6e7da
edfe0911de4b2834
21d702d148e41e0e
2a260c10f20335f6
15cb0f0121eeeffd
1ff5e8eac0e0f54d
0df7f0fa2910dbc0
f81807d71b0a49e0
0cde22d410161507
0434eb2aefeaebf7
ef113aed320edd2b
f035f5d809e61d4a
d9e622d80e16ef01
041cfddde7faf331
f82b25d4e60e04e6
262d0726131e0229
0bfa2b0a2ad9f5df
e8f5c609e9fd0819
4fd60ceefa28e8ea
ec1d0216f5e30b1d
0c021539fcf61be1
d401da20df00fbf4
ab15eee93af1e0ff
dd3bf60f06151429
14fd1ee3e8eef603
3a30b425f4ef2339
e7bcd3f64502d3ff
2c3f1004bad0f6f6
001f09d039ecee02
0d3c0803f4051bf6
131823ef0612db07
252e0627121f0129
0cfa2b0b2bdaf5df
e8f4c608e9fc0719
4fd70deef928e8e9
fb33fa02af052812
24ed19f139ce0f29
cfe3ce26112c372c
1ae30119d8e0ebed
03f8df11ff180a0a
f5f00d132120e5fb
fa3321fff50b1122
17d30ad83119e5e8
1110e420c8b30013
eb00eaf82101eff6
2e3ed604f1bb1b0d
01ddfacf1adaf7cf
020edd2df9260a31
d5fb012820ef3624
f915d537f3232c03
f5f80ceee959fef2
fa33fa02af042813
24ed19f23acf0e29
d0e3ce25112c372d
1ae30119d9e0ebed
080500feebeb1eea
cfe92dc31301fee3
eb210007f809f619
20c00f0f16f9c045
c1e9ccfecef5ccf6
f0c9f9fe1b10f2c9
d72b081013e3fb10
2eebd2e14a2f02eb
2dffd61be91c17e0
01fb1fd821cbebf5
fffce3ff1b181643
fad4fed219effdc0
da1cd80f0d062a13
ee01211627d8d90f
3d2f0610f6d0250e
d40210ee2c09f6c0
080500feeceb1fea
cfe92ec31301fee3
ea200007f809f619
21c00f0f16fabf44
d600e600e9fe1533
01042aed0e000dfb
1919e14cd7cf0239
eff9e8d61905f226
1031e005c8ed2000
de020aed20d2cad4
40240fdc0708f304
3eda0acb0cc9f5dc
ebffe8230002171e
feb8f0e82101aef7
281bcf18e00f3e19
41d20bf32d012cda
17fdf3eae611f6e9
01de2c13d7f3f100
e222e2d1f9ca0ee5
fd17ddcc22160be9
d600e600e9fe1433
01052bed0e000dfb
1819e04bd8cf0139
eff9e8d61906f126
f92ef919d21d200a
01f6da0e2b01ee14
0a20f00e2fc724f2
efc6fbcd221a24d3
1314ef19ca03ed29
21fbffeb54da0eed
f72debe31f07dd1b
fbe6d7ef37dad5f0
cc0bfe21dbfd0bf3
fbf947fbf0f2c6f7
0045f718f6ec31e2
321f35141bd906d2
38e5d13802073e29
f2ee0be7f1341ce2
0f0de40c0ef9250d
f4df230a4606dff2
f92ef919d21c200b
01f6da0d2b02ee14
0a20ef0e30c824f3
efc5fccd221a24d3
de0f01102f100247
ffed18f330d60cff
2d091a23f21105d7
e8af20ec1b163c19
0315010001ec1f33
17c418d50522b914
3a09060be3f40902
2f0012e14d15e5e7
1d46edfebe0e2015
2e0606d028f2f4e8
fc05eb33e3f6dc32
0de2f8ede60dfe05
17fbd2fadefb4114
e4f001fa2d03d1b7
fd00f3e2f42bedf2
24f74813f003c0fe
de0f01102e110147
ffed18f331d70cff
2d0a1a24f21106d7
e9ae20ec1b163b1a
f20a18f4b10c300f
15edd5c532eec9d2
0be3071e0c160703
f9d2391d752f15e2
29edd90b1cddf20f
faf2fbfe0418aee6
f8d6ffec0511f1d1
00eafdfefc00fbde
011fd31bca1c1b0d
f6d928d2ffe8f1fd
fc29f5ee0823065a
fad9fff60302e400
ff31b62cf9f62ee5
24e014e0fb1b0de9
0400f611cee7f00e
00ae14d922edfe04
f20a18f4b10b3010
15edd6c433eecad1
0ce3061e0c160703
f9d2391e743115e2
2548ec02ffe92d1a
1bf1e8c629f413e6
dc3e3bfa0a100def
29e2f0ef0bf3f109
ef3bfed8caf4240e
02e219d00200e6fb
14dcd80eefe8263d
dd1ce207f5f9f0ce
f8fff016c8d8d904
dbf742ea01d1e0c9
de2ff91feae63819
f4ce3b2c1e11eff8
2901fa19c92a0ce5
fcec21b91c070ff0
e205c91dfac8f6f5
f100220420b9eff7
2448ec0200e92d1a
1cf1e9c629f414e7
db3e3cfb0a100def
29e3f0ee0bf3f109
d2fedf0ba8f60ac9
1cd10b0f1a0a0408
dd2ecc3af517f73c
fdd800f123e2eefd
07041430f50a1f1b
e4b5080725e3c6ed
2a13fe1ccdde0f12
06ec38e1d72de1f3
cb12c4fe1b101df3
f704190038f806e2
22e306300aeff53e
0ff7fd10f80607d8
1a02c7eef71209f5
020ae5f1e42909fe
1a25eb178b082e13
f0c1dce906e6d8e4
d2fddf0ba9f50ac9
1cd10b0f1a0b0408
dc2dcc39f517f63c
fed800f123e2eefd
5f2b08dac3fcf420
1d0ee5e6f91ec5de
fd18f407d92e1d37
18e23ed03bd1030e
fedf074fe40914f4
1af216ea1c0e08cf
0413e40cdf002806
ede40401f017d3db
d7e717f5c7fad4ff
d8f32dd60ff1f1ed
e00de906f3e429fa
1ab705d30cfff71b
ed0c0010fdac1c14
eac118f4011dea18
0a1eeedcfa490917
efd235f503dd07d7
5e2c09dac3fbf420
1c0fe5e6f81ec6dd
fd18f407d82d1c38
19e33fd13cd2030e
ff20f607050b0422
091d27f81805c300
06fbe6d8032e120b
f6c0f8f2cbcd05ee
e6250b18e9041023
2dd3dbe1f60639df
260cf404e5e64d2c
0dd80bee1defea0c
25420c19f3e7e604
fff616e92812ea14
f9f4ea16eb1a4143
38e216f55818dd0d
f316ec2312ef1a40
ebf2370508ee07f7
0bf0f8f5bcd0f1e3
cbe734b653fff90d
fe20f607050b0322
091d27f81805c300
06fbe6d8032e120b
f7c0f8f2cbcc05ee
2e41e10606140a09
29dbdef3e0d606fc
07e8ebebf3d02436
e40639db3000f4d8
ef0f23ecfaf32b12
f1c9fee13adfca0a
fa0ee2f0cc0f38e2
05ecf2031ce00016
28d9d635d1e72045
01e0e60014231e0d
092bbb38b4e7c819
f5ee1be3effa0ae4
f41ef4fb07f513fd
48d527f50bf80101
eb1f0b11e1e91903
e4011ac907e0c4c4
2d41e10606140a09
29dbdff3e0d606fc
08e8ebebf4d02337
e40539dc3001f5d8
cb130f05e212ed05
eae314ac37f2f300
ece8dd34d8e2090f
f1c3f917e32dcde3
012cf520e40a2d04
1b01efbd34fcee0f
ec39f0f401253000
eef8fd0e14f3fad7
36f4c1d3052a1b42
dcd801dc17f211fe
e514f321ef0f280d
d0c3050d0ef61fbf
f81803f4d8c72d17
10f61812054df80c
d900cf1bd00dd61d
e90026d7fee3d724
cb120e05e211ed05
eae315ac37f3f3ff
ece8dd34d8e20810
f1c3f816e22ccde3
def70f39ca194c21
17ff310c2eedd5e3
2221071fee0822d7
0402ecf6f70a140a
f931d514d5efef26
0931f7c73ff2130e
2922ee19f70e1407
031e4907fb09ddb0
0ffe0338fd14f12f
e0c6272919fb33f0
f839ef13e6311711
1fdf15fef40cc5ff
ca130ff6dfe10dee
eaa1fbe8102bf6e3
f31dd630f5eb12f6
cfee02240d02dde4
def70e39ca194c22
17ff310d2eeed6e3
21210720ee0823d7
0402ecf6f70a140a
f4360c30fc1ffa1b
fa08cdff351af3f2
194301fbe2d8441a
44dae2b21cebd0f5
f70d100dd80c4cdb
dc0b28fc072402f1
2632b303ec3216e5
fee80ef8130736c7
f401d129ebfdfd45
10d7e5fd2cec1df4
1f11d929fb0d18ee
e4041fd902fa1ce0
e21aecf9e3041043
14f31a0e0a3af231
e80bd301ef0b0710
dcff1c0b07f5b5f0
f3360b30fb1ff91b
fa08cdfe351af3f2
184301fbe3d8441b
45dbe3b21cecd0f4
0e0a06080e12fb19
20e633170627ebf7
07f8c31bf8f0ff09
d4e8270af8f215b4
f2243531f73d2ce5
09db10e75734f7fb
0811ef08d1110a0c
fd130cd541faf4cc
073313d5e61a0f06
dfcf25f6f7dcca19
e92b0b20ff001eec
0cd2e2b809c2080b
1918dd14d3e9f1fc
e9e51b0d201bdad8
eef0fa1e29f92a27
2c0d2ff64641eed7
0e0a06080e12fa19
21e733180628ebf6
07f8c21af8f0ff09
d4e7270af8f217b4
caecd0f8e9f01328
aafc45ca1de3fbb7
17eb070aeaed07ed
fc091cfd00dbd0ee
c82f0506e6ff27ea
2dc4f4fbf811e4cc
fd2a0efe0405f205
d0ad01023732fcf9
f7f01733e30b0014
08be48fb21f510fc
2f01fdf8eb100a26
18cdf9c60308e1fb
db3fe20df2eee9fe
09fb181d3e080b06
11f6f73ae51c48e3
e10d0ce104f4d2d2
cbecd0f7e9f01229
aafa46cb1ee3fcb7
17eb070aeaed07ed
fc091cfd01dbd0ee
fd3fbf2400eedc0f
0c081012d813cdf5
0df8ee50f521fe12
2af20e01fcd6afe3
0b35e9fdcbe023f6
c6e33bea14f7c3e2
d40b2730f71013f9
06c4f6f51fdf2104
08120a23cd160e03
f50af6f62eff32e5
ec23db20f8eaed14
30000ae12107f100
f4f0e435d1df302d
bad7e628f413ffdc
09eee2d5e10914ec
efb917093206d8db
fc3fbf2300eedc0e
0c081012d812cdf5
0df8ed50f421fd12
2af30e01fdd6b0e2
f4f71033dde104f2
fd1609164911e60f
3145080f08f00bbf
1ebf21f1081212c6
0d1beb03de2a3123
30da0af60de9e3b4
fdecfd0714fade32
ffe51ce3220bd4d0
123e0904efe9fa0f
112156e32ae91dfe
13fa27eee7211b16
cf0414e100e7b6e4
f619e510f0102304
fe052ddef7011d1e
e62ff509e515f924
fdb808df3130bb17
f4f70f33dee104f2
fc1609174912e50f
3046080f09f00cc0
1fbf21f1081213c6
010ff809f0e30621
04162efedc34f2ed
020bd6071efff018
1aee10253511f90c
0b0fe44bf91641e1
f6f21600031de5d0
ece6150fcc344ae9
2eed3f0c0fb9eddd
e720fe43fe19050f
cfddf8f32c1b04f3
f430f91ee3faf119
1ff0e507031dd4f3
090cd513b5f0f0f9
d8f6e00327f61110
2748023af1e11443
f3bc27f530bcdee7
000ff809f1e30521
04162effdb33f3ed
020bd6061e00ef18
1aee0f253512f90c
1e0b14f8e5e606d4
c11c2dcafd08030d
e710f510100923ef
15d8fdee30cf08fc
f9fc0925d5f3ed3f
15d9fec90704e629
1810b212f11ff827
00c92df21605efc1
4827e410c0fa1731
30e4480b141ee400
05102ce8e212fb2a
fd07e915ee02b1eb
de04dc1ff5102030
1de914f63a34e620
ed260943de201433
edce031af9fc0406
1e0b14f8e6e507d4
c11b2ecbfd08030d
e70ff510100924f0
15d8fdee31cf08fc
f0163419e201fe0b
ece802d2ca52fad0
ec17e8facefae406
ebf8e7e509dc061b
1d27fa14cc381f00
0f0714ef13d6edd2
ce11dd11f119fe0d
04d1f1270cf0c5d2
0c25b702b80800f6
fffc10111b11ff05
e223ee0cfaae300f
21002aef34ebe9d8
0c000927004433fd
d7d2ff0b3302eee6
1d1cc54411e4ebe0
eff222e30a27cecc
f016341ae200fe0b
ede803d2c951fbd0
ec17e8f9cef9e405
ebf8e7e50adc061b
cc1302f1de3d351c
14e3f10329ebd2ec
e9100f3208fe10ed
cb0f00093e0004ee
ee2d1522f8194b1c
27e31f07340b0dde
3f040019f908d5e3
f5e724fc3826fa0e
d215cafeeceff91f
00f5190d1df79efd
f7f7ca24e50704fb
00dc02d40d0a3215
0e23d6240addf832
cb20e6fd0806f704
1d50e2021cfd0447
01d71fc317f9c4dd
cc1302f1dd3d351d
14e3f10329ecd2eb
e8100f3208fe11ee
ca0e00093e0104ee
00d2eff8e7411238
fdfa08f1f4e8beff
f408dae3d3f10522
29e8ebe03323f7e5
09e5ed44f9d5d0f0
ef0027262107c6c5
db1a1925ec14fc0b
f8b9fdf816fd04ec
ef08fb4fd1061901
e8e2efc71814a110
fd220f1e08221002
f4e15224431526ef
f945d715f8f803f8
f3e01bebe4e70c0a
f31ae201ead7191a
c4d502090be4dfea
00d2eff7e6411138
fdfa08f1f5e8beff
f408dbe2d4f00422
2ae8ebe03324f7e5
05201713dd092f0f
090d37e2090d01d7
2e140f26f7eb2afe
242a3cf117cce620
f434d9ffeedadbf3
eeb903e83ef70e1f
07170226fd15f619
ede312ce2100b4e7
d12cea11ede31019
05d8ffe700e7cfd5
175becf5dc362a29
2f07140324082fdc
2122e40c00e122fa
e7e0141edefde501
01effdeaf8f51ffc
0437e8d14d0521bf
04201713dd082f0f
090e38e2090d01d7
2e150e26f7ea2afe
242b3df118cce620
ddfcfaf5da0639d2
eae105d525ef01e9
2728d80d201a1d0e
f2e11cd620f0ebe6
c1150402f5ce47fd
f3f00f10ec3dfbd7
ef090133ffd92804
fafd03f126ff01c8
270bef21b7da0a09
46e401ecedd8d2e2
001acd16c208d510
ae0d2d064ce019fa
152fd309ee241646
f5da00f302edd912
ce161f050ae806d8
fee104f41ce21ddc
ddfbfbf5da0539d3
eae106d525f001e9
2728d80d1f1a1d0f
f2e11cd720f1ebe6
ba12ef1609e507f3
dbc7f3fefc22fcfe
0202fcfcc7fff407
0af0f80026fcd4ec
f00807dec7080929
eac81ad50d01edea
e021e403efe8322c
42faf0fbf1fa1a27
e02cda00dcd410d6
f50514dc49d5e6e4
0416f4070f261416
eedd0fc7f1f703ec
21ddb40609392908
eed82de74a1bd5be
2afc2929e903422a
c9d61cd80ef63703
ba11ee150ae508f3
dcc6f3fefc22fcfe
0202fcfcc7fef407
0af0f80026fdd4eb
3af2c0efe3daff3a
f1090ce33cfcb719
1249c8ffeae200f3
10ea3b063ae715db
e81a0000df1edf1b
240a01d10518f9f1
040d391a11fd2122
10f0edda18fdc5ea
36ec1a1aebef1221
50d719f214e12904
2215ff1edf0249fc
cedaec1807f60fea
0f1fd419f91e03ef
1dd233fcfa06c810
081bec24cc242bf7
24e10ee9f42004c2
3af3c0eee4dafe3a
f1080ce33cfdb718
1149c8feeae100f3
10ea3b063be815db
ec44fa0d0a16fc24
14dd08ef39081efe
e314c60dffea2316
dafc041519daddbc
0651f21107014cf4
eeff35ee2e021efa
eb0ff21cef001a2c
36ea1de9fb3209fb
e4fe1125bd1c4bf6
1301300311d7bef5
dc1ce32af5ede61c
bb19faf4faf9f11b
36110323c0faf6d2
d50a00cdf00916d6
101dee18f2051b2e
fecae2373c07e5f7
eb43fa0d0916fc24
15dd08ef39091eff
e313c60c00ea2317
dafb041519dadebb
0524ea29e20bfc06
0eb20cec0208d4f7
ec07f22cea0e2cf0
15caf90c3124fbbf
2013b126e410ddfc
fb311b1c38d0c71b
12eff2f0ca04deeb
e2da3ad337fdd307
0515091b00ee2616
2a2c11061016d6d9
e9281a0de1141dff
c9a309e529e2face
f313fc282a19f125
ddd9f4e7ed08050c
cf03d7eef6eaf036
f003ecf50125d0e3
0524ea28e20bfb06
0fb20cec0208d4f7
ec07f12cea0e2df1
16cbf90c3024fcbf
f4071404e8124df5
f8e0e4e60ed8e7f7
16c1f20abdca04fd
13edf5d6fb14e2db
081ebdeef8f31af7
00ea073345cc03e4
ce1efb2d06b72701
fbc31fe6f4d6d7ed
e004f95b28091900
feea0ccb3517fcf5
0612ea06000ce72a
e6edf8fd05f2f0cb
ee2eeb030115f903
dec42dee1a091b05
2a42dd13afe41821
0326171a34e2fff3
f4071404e8124df6
f8e0e4e60fd8e7f6
17c2f20abeca04fd
13edf5d6fa14e3da
f8faa3fddb04243a
d108fed41ee20405
2df1ebf60c06541a
07e10bd41bf7f8fd
f8150517f2e7ffff
07e0b3cc29d516c7
0a1f130ce90220f4
0d0421251c22dfdc
1722d91a1be5010b
07c00913201be6ed
ea46ec04f84a380f
e1cb0ccb19322cd5
2321e718e2c6f7f5
40031d150ef9f00c
09fbf538eb1d1511
2afb16fc2cdcee18
f8faa4fcdb03233b
d007fed41ee30405
2df2ebf50c06541b
08e10cd41bf7f8fd
0b30c112ecfc372d
18f90de01af3f52d
03d10725d13ff105
02dd0b182dd4fae6
2100f700b8e4341a
e707fff50400ea1b
e95125201f23211b
f8cbf1df0fd611e9
2a080115f3e2f50a
1ece20d81c32eafd
19dcf31e0ef1e3f9
17db31ec5211f8cf
00181af6020d3505
16c716f0f923d4d5
fe0af4efc2f4f948
00f353f3e8fbe723
0b30c011ecfb362e
19f90ee01af3f42d
04d20725d03ef105
02dd0b182dd5fbe5
15f1cd1bed1002e5
dee912cef4ecdfa1
bc3af82108371931
bbe7d61e2f2009cd
0330f2ee1e32260d
2adb141911eada19
fe160233d0f9ff21
ff0c03f436edecf3
0d25fa13d500002e
0ce20124eb27e9e7
3721cf36f4efeaf7
ed0309eb2b0cc9fb
21fbfe0bdae319ec
1ec523f330faf802
f61dfa4cf6ef18f1
3e202c05190c080e
16f2cd1aed1003e5
dee912cff4ece0a0
bb39f82107381931
bce6d51e2f210acd
0f39b8fbf8b32e3b
d80237f4e1efe3e3
040d192ad942fa0d
fced2838140af8fa
0f13ef2ed802cc02
ec10f1081aff0ce9
251b0d5908d9da17
07df1c020ae9be06
fbdfe6f3d1fbf831
0df117d6fbd2e7d2
f91aea41ef0221cd
00f602e20d0cc50a
f4381d10c00b1307
eacff9f521e8fbe6
df0cddd9cff03004
38d0f6e70b0be100
0e39b8faf9b32d3b
d80137f5e1efe3e3
040d182bd841fa0d
fced2738140af8fa
191ffc1d0bf91f0a
01f822cf0af1f3ed
123c09f9f2ecdf46
1713f9e042dbe713
4803c729071528de
0f070921fa26ff07
351ccb10eb1342f8
26e53bde220b08d4
bf29ae1cc0d82d3b
e1ebf1c90915f7ed
ec300a12c7340506
15fd0dec16e6f7e8
0c19ecf4eaf10b2a
fbede9192827f12a
df2a2cf2d224060e
e8fdfce8d1f8efe9
181ffb1d0bf91f0a
01f823d00af1f3ed
113d09f9f3ecde46
1713f9e042dce613
15dee745dd150938
2a40ea06fbfb1905
0c35d52121f536f4
e8fc2d25f0f5ffc3
e103011b051040ec
10e6dfc92d06ffdb
1f31e61af703170a
eee608033f1ef4fb
f96912eeebfcd10a
feed35fa0502fe1f
0535f9d7ef231c07
f2fff3da0df0ebdc
d92cdf46cc11fc10
e5dbe9fb0a14d7f6
f30be010e4da2707
eefe39f45ff6dde1
15dee645dd140838
2941ea05fcfb1905
0b35d42121f636f5
e8fb2d25f0f500c3
5017d625d825092c
ece90f1040e2d414
16fdd0def600ec44
1114f2df1725f51e
ca1bf20fcae54409
e8ff0cea48ebd10f
010bd1f3fdef16fe
e7c002d7fd14efc0
d80ec016f81d10fa
09d0f3b11708e8f7
0533fe010cdd05fa
13fdc217201816ff
ee0609030628152d
e2a20b021407e9df
da00ee3fdc19eb00
f30828e5e3edf6e9
5018d625d725092c
ece90f1140e3d314
16fed0ddf6ffeb44
1114f3df1626f51e
01e4bd0ad9b90ef6
dfc900c00a030939
de13cb1ab42cfa21
edf3ea03171cf002
fd0a1004f0f8190c
f0f51bf406eedceb
2a161b13f6e9450b
eceffbfb4d22f2b7
0724e619c8221b17
05b7050503e6eada
b5fbeb39152a0804
180116fee9da0ff6
21ddcf25dcf72715
2dcb0a10ebf1f5ef
244bf11dda15cf03
fbedfa0c0825cbec
01e4bd09dab90ef6
e0c801c00a030939
de13cb19b32bf921
eef3ea03171cf001
1212e90be81e0d1c
f4a5fa0440032cfc
e40dd8d7d6e90b53
021b1bfb1e08f216
def5d7100317ce2b
d6dc04db05ece9ef
df1204290d0c31c0
11022cfffe0800fc
2011f812ff112b24
00bc0c110c0919de
e8f5fc1210c13017
fcfff4e52f04f313
0846f62ecaed67ed
fddb11eb3bf3e5f4
45ed0c090729002d
18dd17bd25f8e1f2
1212e90ae81d0d1c
f5a4f90440042cfd
e40dd9d6d6e80a54
021b1bfb1d08f216
d72b0714c90119d2
b4e1ea21412b040e
f109f325ef0a2209
03dbf3f824d0dfe0
240ecb20f90b3510
ff00f21036d6fdd4
e739e8ecf3ef1b1d
caf225dbfad7ffe6
3610dc3412f7e63f
36f318db2a01fb0d
ef24fd25d6f13315
f9ea26f64a06e0d9
13fae30110eb0b11
5aff0f1803f117cf
040830290be624ee
eada32dce9010227
d72b0714c9001ad2
b4e0e921402c040e
f109f225ef0a210a
04dbf3f824d1dfdf
e2ebd9c9f902eb0c
dee105ecdc15d9f6
ed21af1fdfbf282e
e71028113af2f1f3
e934dbfec6021b45
0abbd40815effcc8
1807e24be2fc070b
d8cbdcf208fbea0f
2600df04ea21161a
f6b5f8db2df9f501
f91ade2df81103f4
34da06f4e225faf1
d6042a10cafe3d03
f43e28062edd08ef
1c26ed39000321ed
01f8f0dd0cea050f
e3eadac8f902eb0b
dfe105ecdc15daf6
ed21ae1ee0bf272e
e71027123af3f1f2
f007e10bbde91931
1dfb340afa11e302
f31a040ad0ff063b
12c510cef5c3ecfb
f0dff922d6fbe016
eabc09e0430333d0
2046e6f0fbf50f21
c7de1feaf22aeae6
06f2f525ef2e1208
29d613f9f7ede227
1415d3d7ec063afd
f0f7e2f8f4f2e401
ae26f700e00b3411
e22418ae0f20c6fb
0b39fe0bf6fdf007
cd14e0ec40f80413
ef07e10bbee81832
1dfc340bfa11e302
f319040ad1ff053b
13c611cef6c3edfa
cc241918ee2bdc15
f7e9fdca32c7cbc1
03fefe0910fb31ff
0fa338e23cdfe3fc
f318d1e9d20a1104
f1d7d3092df4ecc1
e9fcd31f01e120f0
f835ec0505051104
0708ff020cf919f8
f5f62eea0306edb8
1e25d64dfbce01f3
fad4fcfb1520d904
221de3f2edf13801
f24c1fd81bee0dee
f54af5fbb90e1102
f9ce03eef80621f2
cc241918ed2adc14
f7e9feca33c7ccc1
03fefe0910fc3100
10a338e33ddfe3fc
e5f3e80703341d29
0cda19df28dd0f1f
04d6300fff03fb1f
d7123dee301fe8b9
0d54f8220c212bea
f5c81bdcf50ee71b
1dfbf72510f02428
be0403fa0f00f509
181500111c0a3015
30d324e632fdf2d1
d0220c14c00a270e
21eb0fec3e0c0f14
d512cd03f2d70817
efb6dbfb25e81cf3
39fdb4f0c1e01518
16e5ea030afaea01
e5f2e70602341d29
0cdb19e029dd0e1f
04d63010ff03fa1f
d7113dee2f1fe9b9
180319fbe9fff7fb
3a0e1add3431d40b
1327d8f0aee3f10a
ed062bd6ef082c09
f10ced11f3f60405
faa61be4e015c1c2
0700f434dd182af6
0ee720d512e8d2ec
3d0b1bcff1f73a0a
e0d302c714f9f8c1
c402f130de1b0315
e5b4e3e645dee311
eb1bfff7dddf072c
f3d41f0bfe0425ea
04f4f800fd371d22
0e092802f4e6e218
180419fce9fef7fb
3a0e1bdd3332d40b
1227d9efaee1f10a
ed062cd6ef082c0a
d320a9e8f6191cea
fadc0de4f10ec1dc
fe14d91cf8d91a26
feeff1da44fcf421
d620e3d3c0fef136
2de7f4f21020d210
f038f125f800f213
e723eff700e20cdf
05012004fe09dcd8
c7ea120227eeeac5
fe1908fdd218ea1a
02fe52bb1b18d7f7
151cf726dcda1733
e7d5281c23f3fee6
15361917051b38ff
e818f9b6fde1da18
d21fa9e6f6181dea
fbdc0de4f00ec2db
fd13d81cf9d91a26
feeff1da44fdf421
373f0e04fef42c1a
c0dc13d51c0f0807
ec10f5f64c00f505
0bf128b12df1ee18
130edaf3eafe25e8
0316f61215f001f2
bd001dd8e03f0c34
1d1412dbfdf1e3dd
fc1de704fb1a2114
e1e619dbf916fb00
1f22e301b3f11930
1fbf03e72804fd0d
2100d11008160c0a
2ac3e8c83418f9bd
0e262031bcd91913
0917420c25f9e30f
36400e04fef42b1b
c0db13d51c100807
ec10f5f64c01f504
0bf129b22df1ed17
e70ff3080d040d1d
ee071ccc47e800d1
ee37ec2ce409f8f6
fed8f7ef380ae0bc
12ffee5808fd2005
e2fbf5f3220fe100
f5113c0dc1020b10
e9bf210a2afcd707
072c03230d0e1044
f3e41e0b25321f03
0310c1faf6dc00c7
f8fc14e8c8b7fbfb
d2e321031d073518
2eeb1ae428e7ec17
2c16d5e3f9e8393a
f3db220a40f70d09
e70ff3080d040c1e
ee061dcd48e901d1
ed37ec2be409f8f6
fed8f7ef380be1bc
ef1fedf016e10e1e
e1f232be07e6e3e3
ed19bc04e3fde8fc
05fc15e119e2ecf4
4801cd10dc06051e
efcb01e31efc28c7
dc262f1b0a1f053a
40ce00f455fcd4ff
00f0eff3beff1711
f3c834d002e1d51e
04f547080cbb2621
f407fce93229dcfa
0f16c7100ce7f3eb
f11ee90423e5e0d8
f34df605e51309e2
f9e60bf7fde6da0f
ee1fedef16e10e1f
e1f133be07e6e3e2
ed19bc03e3fce8fc
05fc15e119e3ecf4
1d1ef3e9c2170120
2dca0501dbebfaf7
4227151010fff611
f0ef0ff90108b9c1
f514e103bff8ffff
e9e51fc8ea2a1ee3
d9f913e8ebecf81c
2ddcfce728fcf5e9
f315e141a7e9f1ea
dcc604f90b24e23f
08ff01ffd3193d08
d20a23143201f70c
da280c3b11272130
faf217c9f6feeed7
eaf3c7f5e325152a
f0f717d316e9c11e
1d1ef3e9c2160120
2dca0501dcebfaf7
4228141010fff511
f1ef0ff90108b9c0
0ffa0d11e0f00602
44fa18e11a0000c1
2322011ae8ff2746
0adf4d40eefbce17
16203132110738f4
f1e5ffbb19dae618
1921af11eb191011
01e0fce227bff7eb
1054d6d6e1ef04f0
100a09d514090eed
fef4fbf6f60fdd40
19d6d90b1eee18f8
2cfcc31101fe26f6
e5eef9e22718f5d7
ed22f10fd7d93f1a
180b0ad7201fef24
0ffb0d11e0f00602
44fb19e21a0001c1
2222011ae8fe2646
0ae04c41eeface16
0128f30df42f1409
0e12f0dff10411f2
2801d21fd3f43d11
0a01f013f41a03f6
1e093626f701f500
13cb04f03df9440f
e013e01ce4251e0d
fed815f7e3110cd3
fb2d1011e107161b
f6140e0422bbf6e5
f602d13f1afd2d20
ece71bce3aa6ca1a
020f00d2deed30fa
ffad10f02548ffc2
0222d1f2ead747fc
effa2de52b1ef7fb
0028f30df42f1409
0e12f0def10411f2
2802d11ed3f33c12
0a01f013f41a04f6
26f8e30dedd8e7c7
dd0017f9fe1bdfdd
1642e310c7f80bf2
f2e6ded91211f6f5
07f2f006d1e90823
f3eb0dedf202e115
c612f6ecff2d1626
2229152d04d1f4cc
074b000709d4110c
10b8e9e719e2ebcd
f3371f58c8f6f41f
fcf4401a2700c101
0906db32fcff1115
fbdb46f600fb1308
07eaf72cad230526
04e2ebe405d2c00d
26f8e30ceed8e8c6
ddff17fafe1be0dd
1542e310c7f70cf2
f2e6dfd91212f6f5
