301d06eedef023e4
e8e412ee0cd2f902
0e1f292f1536d41e
1702f3e91afcf828
30fd34f00a0bdab4
13d3cf0835f2dce9
e2ff15ea0c083614
ed1d23f90aed0af2
0303113bf9020612
e6fbc2d8efd4ecc4
d8f73426f33605bd
e412ddecf7f9b8db
2016102bf0f526e9
13020fed2cadcbef
1d11f2ebcb3635da
fef5fbbef618f01b
d904221bfb2b1aee
14d7daea0fe2cffa
10e71725cd2e58ec
b7e0f7cc1a161016
121720f5fc21ebfe
cbfa041922bcb9db
f7072d0edc1e30f6
dd22f204fafbd7e1
ecf92d10f91a1705
17cab1faf3d313fa
3007e71efa1bd1d1
110b0e0d44e427d7
26e320f40d002f06
01b51fe002f0fd0f
defc17f90e2009f2
fef5febef517ef1b
d902201cf82a1bf0
16d8dbe811e2cff8
12e81526cb2c59f1
17fbbadc15d6321e
3fca0b17081418f0
f6cbeafc0401f20e
eb1f1705df1d32f2
fbebd8d004dbc717
f944252fe913f40a
d1dce7d806cefaf6
fbfcfafa2203fb2d
d7f3aaef0008e1ef
0ce5fa1fd70ce006
06070ecb32dbf7c6
1510f7f4c3f03cf5
efdf063de0c7e332
e4fbf11cfc211bee
0e2cecf9eddcfd1a
03130cf1bd164621
17fcbcd817d73021
42cd0a18071419f1
f9caeafb0401f10d
ea1d1706dd1c32f5
1b03cdee2ffde006
2c1432f1fcfff62d
fbbad30cf003ccd9
0f0a2727fcf42fdb
0bf6edfc01d4fcfc
1106ea26eb43ffd2
eee312e415040bfc
f0eb2a2eed3a10a6
f83fe8fc1e0018eb
22ff0e28d15e3046
19f608f925edf725
f038f829022920e9
0cd0cd1414e510df
0afd14170307fee2
db2812d508f2e4f4
1924fae7fd064c1f
1b05ceec2fffdf04
2a1633f4fcfff42d
febad20af002ced6
0e0a2529fdf431dd
08f8f5ef18f4d3f7
f6f2281ee208f6f7
ebdc05170ef2d304
34110137d8151bfe
ccd8b7e4ba092711
1df3f6070010eb14
01e51dddf3e2f4ec
1dc716fcef23360e
19d7d3bc23ed2dff
ffff132dbe11e1c4
11e7ecf73bf2bae7
e51208ff2215042a
e80aeed9fdbdb72d
e50021e0eb4c3a03
fcdef70f02f2e416
040e0613b7f50b21
08f8f6ee19f5d3f5
f6f12620e206f7f6
eddb03180ff3d301
3314fe37d7131cff
e8f4dcf008cf0930
fd0b0c0716d42d3a
16fe130118d2f0e8
fa331ae6e9441eed
eae1091805fbe82d
2ce918e9d73b27f5
2408f3cdf7edc2fb
ed202704dbebe603
e4e702ecf9e8e7fc
1a1625fdf101f70b
e51defe3fa16141a
ed00f7f7eaf61be9
c9f1b5b73cecc9f0
c9e00a40e80e2003
e3e021b713badfd1
f81e1628d332d416
e8f2ddee0acf0730
fd0b0b0818d62a3c
160013021bd3f1e7
f7331be7e5421fee
f00500d51be2c528
eb01fe0bc0deebe6
01f72ff8e5dee7f2
1d2f38fcebef1bfc
0dd8cabb3605e9e2
ffe70a14e61d0523
c813d3f42506cdf0
04c91f3fde1af7f5
efdbddc80bd319f1
d463fcf723171c34
0301fded00c7cf36
e10c0f1adf0c2c20
f9d1f90318d9020b
1a0019201c36f426
f2f4fffb0ad0db10
14eb02d7cdeeffe1
ef0402d51de4c325
eb00fe0ac2dbece5
02f730fae6dde7f1
1a3038ffecee1bfd
f5e6cbe8161fe512
0f19f910cff105fe
fa031ed93efabef4
13021f0fe3471015
e819f1f503e0ed1c
f5270f0d202de00d
06fddbd507dd21e1
3610ef1be04c41cf
1cb30f073bd7e212
fa19f82cf4010622
1610f4100ad1f7d3
1ced1a26fe1e200d
3eebf8ff3529200d
f8eb0d38f43245ed
e7fdb116eef801d7
1c1bfe23f6c81cf5
f6e5cde61520e411
0e1af910cfee05fe
fa0320da3efebff0
12031e10df460f16
efe8c7ea5ed81df9
0cf82bf1d2d203fa
dcf1decb36eeebed
f33006fed9282e16
e4fee5d2ed051c07
19dbb50b1527ed2a
02d903daf815d808
f8091d1cdc242ef8
d20be8d827d5ddf5
f23cd924f0d318ee
0a20ec1918e8e606
e7dfee0efd482afa
17e1c2ecdcecdcde
e6190e3507ef1bec
22cdefff33cdedf0
30fffc09eb20f2ff
f1e7c8e75fdd1dfb
0cf92cf3d5d003fa
dcefe1c937f1ecec
f12f06fed7262d18
219ce721f7f3d9d4
e6ef3b21101c2af7
1112f3c6f8fcf2ce
eb1ae022e63c1627
fadfe1f210fa1c12
321ffffcec17f9e6
fecde2d737dbfcf4
38e9e755e3fa0b15
0f0dd3eb2009ebf2
050c04f5d93c1d0c
e3f0e8101d04d401
fbddf92ae13b0cc4
c825e016fd06d522
f41f1501ed03e226
06f530ce3715c412
ec14042de40afb12
279ee620f8f3dbd2
e7ee39240f1c2af9
1013f6c6f8fcf5cd
ea19de20e33b1428
0bf1300336041d05
ef122c21d93e03f5
f3fcf6c82dda1dea
f71e2b300e240f08
0013061211efe015
34e7eb15d6334612
0fe3e4d80e390700
e9270f53fa25fdfa
0aecf60ed0d43814
f1f6da2bfad83ee7
f5ede6e13608d9cc
2c12fafe11145a1b
04efe1fb18e6ccf2
f113f223bff41b11
f3fee307f6eff5eb
150f34fead0eef0b
0bf22f0535071d07
ee112a23d63c04f5
f3fcf9c72fdc1eeb
f51e28320c240f08
100c0adf2be6e5ce
fa09f035a846221a
c810e1ed4102ddfd
16020732011afff2
0215f5e74e9ff4c6
0bf21815070617d7
eedc20e60df1faf5
fa342f1304e009f7
11f4bee32b1a09db
f829e0e61d26341e
2ad021e00ae404f6
04104130ccf810fd
16f900defaf60feb
f9f41132c8e610c2
f3fdf729e30ae502
1826f1f1050c22fe
0f0d0ce02ce8e7cd
fa09ed34a541211c
c70de2ec4105ddfb
16040433001a00f2
0b1aef053e24e8bf
dc3b3409d9bb1d38
faf0ebd61fcbd33d
d831fb17f6fb0df2
0107fc231c1126f4
1ee9e40ae637f2fa
f8df0a101819dafa
1c1dc52f091122f9
2d13e7edfee8f7e8
f616fd2f1a380905
f3e3c0f015d6cbe3
fd0f0239af1200e7
fae20cbf15d0f2ce
01e9fd27c7eb15f1
d613e2fb0af4e201
1a1e1028f22ef408
091bef043c27ecbe
d939330cdcb91a39
fbf0eed522cdd03a
d52ffa16f6fb0ef3
fa0a12ef22dce2fa
361e0e1ade1310fb
17e8d0f9040ffadb
f4230b02120bf4f2
0edde0520fd10228
f93ee836cebf11db
2343e8e72800d1e7
05ee0e270f061304
fee908c80e04f7ef
f307f426d21ec9f9
e407fad3f6d2caf8
0d08d117cc18f247
f5dec2bdfffef9f2
1b272c07c8ef1a1e
022033f839f3cbeb
df1efc23db29290a
fa0a13f024dee2f8
34200d1bdd1110fc
18ead0f6030ffcdb
f2230b02110cf4f1
d603f5d7f0fe18ea
26e4203cce1b0113
f5cce7cb13130be4
fcd605f0eef618de
dd2fd3de12b5c614
d017fdeef4e7e7f0
28f138c529d5cecf
13112325d6310825
19df03022ae8d40a
c6291235c4e6fa09
dce83adb1717f2db
150ef901c9e12226
03e6ff1a01e716f0
05292408e21a18f9
2be00b0afdf6b9f6
04f6043ef508fcec
d600f7d7f0fd19ec
28e61d3dcd180013
f8cbe9ca12140ce5
fed606f0eef61adf
ffd1e3e718d2ef01
e310e330f809130e
2beee301e90b1dd4
17192015f019ff1d
eb13d5be0fd4e1f4
0ce2eedc06050e18
0bd9e0ab0c24f41c
f221df51e7ed0313
f3f2160f2cfdfb40
d104060fe11d100e
e5afebea2ef0c8de
fefc0d1fed012aee
ee0c02dd470be2de
f3dcebeeb4cf5b0e
03f703f72abc34de
1f08e806f508e508
01d1e4e51ad3ef00
e20ee12ff808130f
2cf0e300e8091fd6
151b1f17ee18fd1d
10e425c92dc2f2f5
f953df0e19f2fa06
04d5caec25fd0cff
ff0bff12b9e1fc45
e1f3ff252d3befdc
ce3bf816f9060aeb
f323d6bd07fe1812
e72cc92ed71ef819
ef110cf316e9d3ee
e1201d27def73f11
09f417d81ec10be2
0ef9fc03fa260b1b
ef0df3d206ffcf00
e6dc38edcd132bf6
e52e0be5fd0abb00
1a16161bd2f2daf9
12e528cb30c4f3f5
f553de0d1af4fa05
06d5cbe925ff0c00
fe0afe12bbddf844
f01bfeef0b000cf7
dd18d027e6e4e1da
fbe8cf0165ddf904
15030917bf0e16fe
ebfefa1d36defef2
ed34ea012618f423
f4dce207f70cdd25
dbe50524eb220b19
e12608d018f8afdb
ee1800f6ea3a0418
0b00e8bf0912effc
1606cf3bdfeb2c2e
03cdffda64e720e0
e203eef9e60b2804
040202ccee21d8c8
f43a1b3703d6f5f6
ef1bffef0a010df7
dc16ce24e8e3e3d9
fce8cffe67e2f904
15040818bf0a16ff
f7def9e043dcdbc4
eee527e9150c190d
190e17db1a22b826
d9172144f5fe01f2
de1b04220b06f13b
04241d23ef09f023
c3e53de0f61dfdda
eff4e61e0327ff0e
e2d0fc021a0410f6
dc360f0ad40e1e13
22fe11d02ce9fb08
0811c65de715f92c
3aec020038fefde7
0bd111fcd9051eee
d8eae3fe2d161fe4
eb200735cbfa2d34
f8defae045e0dec2
f0e428ec150d180e
180f19dc1823b722
d8151d46f5fe01f2
f815e1f522e6d4d8
d1f8d106e426551f
e3f7d8f020f70de1
032fd51cc61b10f0
05c912180ec0f20b
e2f61a0be705113a
08d2e7c83be62636
f50d013af7cff5d5
e4dd06d7162e37d0
1e000725dbe426f7
081ae0f9f9dcc2d1
e800fa36eef30c00
1ada3bd920e0f3be
030b1cfef3d21805
fd0a22020d29ffe7
fd04f528d700e7f8
f715e2f324e8d6d6
d2f6d104e2245324
e4f6d9ee20f90fe1
002fd41ac51811f1
fef7eacd09e4c6fe
0b0ada16db160d0b
3edc0c00423203f7
17140a1cc0320bdf
dcffe7cef8230518
fa03101b0505e328
fbea4fbced0ef6f8
2a25e718f6121303
16c7e1ec2cf1eee1
dd07efead2f7e6dc
04f330e302cf08f6
e2e303edcefe1241
e71f22cc4303f6ee
c01e2915f9d30536
09e7fbd30df6dac0
13e131eed0e62904
fff7edcc0ae4c7fb
0b0ad914da140c0b
40df0c013f3603f8
1615081dbd2f0ce0
a5f003d81806fee1
d324f545e5db0126
04f72aeb30f7d2cd
1607f71cd921e013
05fc33e2251612df
d503ed44152601d2
1ee3babd08eff7eb
09dbfd17cdf0070f
1ef51ef71cd211f7
f41002ecdd2704ff
2c00d61f2302c1bc
1644c92ad0f11907
04d601ff0548e4f5
0af8f321c703e306
f910d7060d20da0c
e7fb0c01020522f0
a6eb05d9180700e0
d121f144e7daff26
04f72bed30fad4ca
1608f61bd81fdf11
0bf1f8ec4e13171d
ff00e302c9011921
301d23d3f8fcdcda
28431c2ebffa2200
e90c16eb11f8161c
0ed9d230de12211f
11fc24e51b21e22a
89f0eb0fdc072e20
21d90bf807fc0bff
0b090b08d702fd07
e7e00fd80affdfd1
01f2e0220318fa18
caca05f52c1d02ec
112f1900d803de0c
12d6d011112ff8ef
e3e525401e1e004d
0cf2f9eb4d18151e
ff00e300c9fe1722
2f1f26d5f9fbded9
2445192fbff72202
e3fbec1af31814e6
e207fdd2c7f0e5fe
f4d2e6bd2822fcef
4e0cd5fc09f51234
340522e81802faf3
ff041d42c41d05f9
36ccf4ef31e5d4c0
d113f537f3d7200b
1ae3f9c63a20e7f3
ef080114c4f000eb
060741f83cf90315
09e0080707022f1c
decb14ca01faf3ed
29f9e70ee1fbf328
12d1f1e012f8ea12
d0bcdc0d0c2eec23
e3faeb19f21715e7
e10600d2c8ede5fd
f6d1e9bc2624fcee
4d10d6fa09f60f35
1f1b21e2190ce2be
fe0a142a0e12f313
dd1d18f0160111dc
f30dd251c7e30d13
19cd21f41ffaddeb
cf1ce40dec233be2
cc2303e6012d09ce
254dd426faf1ff07
f4131e0e39270117
ce060828f81fff1d
1525e8052b0a1cf7
e726eb10ced317d3
05e0e4db0ee81334
f51e0721d4e81e2d
13c0d3fa0f060ad2
05d5fef2d11b1c3c
1e1c23e3180de6bd
fd0a112b0d13f212
dc1c19f1160213dd
f20cce4fc9e00c13
1ef304c110150703
1226d5eed3da0115
f9ecf2dcede00bdb
afeafb10b6160134
2bd9150de1fedc08
1122c3f5f71127e3
db0ad81cedfae705
100ed03fefcc2715
09d6feec06ff0ede
bb181a3ec8e90e0a
14fa13bf2ee808ea
23d1fa24d3e60029
f2fc0ddf3f132ef3
c11a0f24de17ff10
f309e809382ae9f7
2cefc8fdecf00b1f
1ef407c10f160604
1027d6ebd5d80015
faecf4dbeedf0ddb
b0e6fa10b512fe34
391511fb3800df03
241f2347d8ea0d16
3d0638b90c19f21f
d0fd1331c1071c12
0aedf5d607f4e8d7
f048fbe2e829150b
ebdb15e34a2515ce
d7d7ef0506e4f400
f2e760c42f0df2ff
2117e20ee3140813
0df9fde106ee390c
1f05151211ca0b00
fc163a0b0b23d3e9
ecf4fef1ec130d1e
01e5f00aec1a0ae3
04061b08befada43
381812fc3803df01
22211f49dae80b17
3c093cbc0a19f11e
d0fb1032c1041b13
1ed818da341fefae
08e8e0efd1040efd
261328d50eeebae5
e920fb48aaeff413
efcef0bd10e615c6
f5ede513cdbf0c09
fae54a040e291ef0
1d15d3160b11fdee
ff3902ec37140611
ff07173cdfd03e00
16d00bebe5ee0ae9
ed02df38edfe1b00
edf1ec122b322dde
e5f00fffec02dcf6
0ce8fc150b01fed9
e30719e50f29210b
20d91adc3222f3ad
0ae9e1eed1010efe
25152ad70fefbce2
e71ef748abebf312
31031c00f2fac90b
f9f2ff2116f6e211
ee2327033a1b0bd3
dff30034caf20ef4
3cecfbf521f726ec
00ed0b4ed826ce13
e4f5fbd1f5ecd3ea
f1e8eb0de316e922
4ce235d8340cfcec
1827e4fbfed31a1f
fc0204e31b1b07d3
04eed7f11fdee4fe
edd90bd44413f2f2
eedd1c19f6ec030e
e1b928073bffcadc
f15507e8dabf1ff3
31051c02f3f9c808
f9f2fd2116f7e110
ec222705391e0ed3
dff1fe34caf00ef5
ebf210e006e5f7db
27181113fcfdd9f4
0af209daf43dd9f5
1424e609e9ff0e1d
23f619ddbb03e7cb
02f8071be0e20b32
ee180e0523201c1e
f62e2245e008ed49
f6e30f023517d6d3
d129e200a3251bdd
13ed06011d2fdaed
d104eb002ae6be25
09421ae93608fe01
f7eeebf2d2fa0c1f
47f92fcc3f220422
03f7e313db01ef05
ecf112e107e6f9db
261a1014fcfdd9f2
0bf20bdbf13cdaf3
1225e608e9fd0c1e
050f2af0dd29d7fd
e2031022f823eeb9
efdb12c003ed1926
0df4d401cbff1519
0d06ec02094ef00d
02e6ddced9e40716
0dfee9bd320712ef
f526f432050f2a31
1523f0de3ffff2f0
0123ec33e605d33b
1e29f70c00fdfbec
ca04f42bd3080e39
fcf139f8233314f2
e721e3dd16ef0308
ffc315dd3f3500d9
0514d8efd8e1f149
040f2af2db27d7fb
e2020e23f623f2b8
f1da15c104ee1727
0ef5d4ffccfc131a
f0e708d811f0f8db
f00a051909040029
ed05411dee5ed2bc
103b1a17b9f92516
0b321908e028e220
07f7b423e5dfba08
06f641f90c00e1e4
e1f0f3f9ff1ffc43
f10812003ff80819
d7fef50d0be413f4
0401f6ed3c07f3b1
f919ef31b5f6e325
efde16da2a352efd
e306060eea050be5
2fee10f9100c080b
c5061c34e5ebf2fd
f1e60ad912f1fada
f00903190905fe29
ed043f21e95dd6ba
0d3c1818baf52418
e0f725c1351af8db
083af72decd110ef
3f173a040ed2ebd9
fe2fdc33f1fd2217
dbe21a27efdf07c1
1308d4fff8dee7e9
0ade16b62131fd0c
fef30415c3e5f91b
e7f90c183517f8e4
dd16e824e21bf72c
473afc0f1e3cfed9
ebdce7221af0e8ef
01ffec06071b021a
f5e4e3fee9e2de38
2e0ce1210017dbf7
e933f540d700e60b
e0f528c3341cfadb
053af52deed011f0
3d1b3a0711d2edd8
fc2fd931f2fc2118
0e3e1e41261bfde1
30efd51d05d6f6f8
3be332f925120de6
c6f10dd9f7e5fb41
0aba02e727fa0308
0c200231f1ebf90f
02082bb8fbf5f9df
321a1c09c7fa3e00
db1323173b1df6e5
cb37d954cfc70c1b
14e7fdf12a100a2e
ea08e00e0cf20709
0d320be7f50a21f2
def9d52a19d9f739
f7fbff0d29f11ddc
d30ef311fdfefe04
0a3f1a42241dffe1
31f2d31a07d6f7f8
3ce732fc24140fe7
c7ee0fd9f8e5f741
1bfe11d1e92c02de
f3fe1208f31bf40a
0f1016db1125f4df
fa0e0a43d3f91bf0
2b17fa253b3f0115
0518122005e3f315
12fd11d1f21524fa
fafb9f06e9e6e82a
0530f508fd00ffc8
d024caf717ce1a07
130018231d06ebd6
f220effed025f631
f1002d0d23f7ca9c
e7f4fc36fcf2dac5
d6e3150420141c22
fe2dd224b3c9f309
1b0014d1e72a04de
f3fd1109f11af409
0e1118dc0f26f6df
f90e0643d4f71cf2
e8ec25f1f918f800
f10a2cd9cbf3ecf4
44e7e4aa08f0fddb
e405f52ff003e4fb
22d815001530090d
0e44e013e8eefafe
fc2038e7423836e5
fbe4f2f8f4bd0141
10d9fedd18f7f8f0
fbd9f1f4172bf524
313f34be3934f7e5
eb37eaeff8b5213e
ec0917f61804eae3
f207de0cfdf3ef0d
e80a4c0c09e4f5ea
f7ed05effbd8fde9
e9eb26f3f818f800
f1092edbccf0ecf3
45eae8a909f0ffdb
e403f32ef002e4fa
2807f4f60be325fe
eddd09ec03f90206
211a2400091deff0
ffefe914fad50738
ef2732c61a000605
2528e0142fefed12
f0adf90a004bf801
f903f5300ee3fc20
fd0b39f5260eee21
d720eaf9baebda32
f40d09d61520d514
affff3ece3ef1821
67e72dff2e315d02
12d9fe13f1f40d38
fdcf0eff13170dd7
200dd713c9070919
2809f5f50ce42500
efdc0aec03f90206
1f1b2402071ef0ef
00efe812fdd50439
33f11d140f00d3da
fd0de92317dece18
ffca21ec030af213
3405e9ffe6f4003e
f44430e42e101004
bce90cfeecdeed08
2d1b0aea11e4f5f2
07e10810f0b5ce19
48e61823034cd4d2
f80bec23e807eff6
fb2dfa05f52213f8
e9ddcc0cc516d628
ff220905063cf8e1
0d22ed20fc13ee03
e6b826ca1521f402
dd51dcf4dbdb0f05
34f31c160f01d5d8
fc0de72218dfcd15
02ca22ee020af112
3308e9fee7f3fd3e
291e3e230c2740f0
eff2211cfee3ea43
2e1732e633550ceb
02e4f545cfd1f721
11f3121a0bfcf0e6
0d10043ae61be8f7
00cb13021b34fa08
0d07ea170309122b
00f1fdb737231fff
0cfcdf21181df6e6
3af71c16f20ddff5
ebc1bfdfd4c52a28
040cfe0bff0e2515
ef23d10af2e9f629
e3b914120516f1ca
d6f8f4ed0afaf9ea
28203c260a2841f3
f0f11f1effe3e641
2d1a33e92f580dec
04e4f144d1cef521
f1f7f4f2281b09f6
04ffc52efbe0ed0f
f91822eb1ce118d4
14e6d71106df19d0
1df510e9b80802bc
e304b7e9d4e33a0a
15182cd5283204e7
0ce5ec03cecfce3a
4fcb11f833f2e704
edf5e0f503f2e9d2
fa010ef8db2eeb1f
1518fce8feb6e127
3dd3e812061106c9
fc1e0805dcecd817
122a02f1ef282002
ec04d80bca16fd2a
f1f6f4f2271d09f7
04ffc32bfde0ec0e
f71823ed1ee31ad5
15e7d60e08df1bd1
0c061702111c41de
d019e5fff4ddff0b
fb361b103afff7f0
f50db41bbedbbb04
e8171206cd52f7f3
e03decf2e0f9f50c
1006ff1310112eb7
eadeda0223151111
0113f204de1001e7
06c8d5f81808f2eb
04c65325142823fd
f512f636d8dafa13
062416ca121dbfff
d515082213de0805
23f5ebeb1505f4d0
102deb21c0d203fe
0c0717030f1d43e1
cf16e5fef5dcfe0b
f9361b123a02f8ef
f40db317c0d7bb00
05eb0e152a110fe1
fe1fde090ac515f3
05fa0811eeee11dd
f5f01111d4db3533
0b3012181c07f4f5
d6011010e9e3e91c
d11d0723f73c2bee
fa05f6072fe1deea
3c2b020c27e723f4
d828c903eed2e0db
d9e142e93d35ff14
dcead708f7151f31
f6f924accc120cdc
f3fcca21f9d9d917
eaf700fdfe37ef0c
af0ec6fed2fbe637
06eb0c16291410e2
fd1fdd080dc616f4
06fa0711efed13de
f6f01012d6d93335
11320708102616f1
e8f80d3af8a70e0c
11dc2f24060bf7d3
dc0ee12afdcd0601
3f3b1a1ad31f251f
f9feecc8bfcef9c2
ef0b14ffe11135fb
fde6d9f8eafbf53e
f51803f714190615
f8f8d636d8fae2fb
30e5ffeef4141007
291015f801e50d29
33ec2af6104827d4
ec18de031af30b3d
f9fa40e318f5f5f4
1728dcf6c9290043
0e3207080e2717f2
e8f7093bfca70d0d
13dd2d27050cfad3
db0cdf28ffcd0601
c8112b0e172b0113
fb060af315de1819
032efdd2bbee20df
1319f502e3cefe30
f9251e0402063044
c1e5fa14d7fffd21
4f0b200ef900ffd4
c002c2f9edf1d3f7
02e50ef4130010fc
0a16df0fc8b31a0f
021a2228312ceee9
0341290df8fafc1b
240a4813fe30fbd9
f1e7c92d13eff50a
39f4171709272cdc
2315ee2204cdddf1
c70e2a10142d0013
fa060bf317df161a
002effd2bcea22e0
121af501e5cdfc2f
330811fe12230ee5
d30fec2a14e41e02
1a093ede24f935e1
0a2afc38b4a4f405
011bf5160e33f52a
f3f8070af50ae307
ea042712de28f322
e9f7d4020109010d
28b52c01e90f0d14
38efe81ee2130738
7f7f7f7f00000000
0000000000008080
08fe122ff5140edd
f1f5ebf7c1dde527
330a11ff10240fe6
d20dea2915e61d04
1a0a40e124fb37e4
082af938b9a1f305
1a07480bf63a3cf7
07e0e7192ddc0616
13142206e40409f8
f13a100eece2f42c
21f0d714fcdfe4db
bbe9082adef9130c
0ffb0dee1e27fb2e
ed24ebede303f61e
f014282e06484ed0
0bf0b806e5cff7dd
3901fcf4f512f5fe
eef1d3fff2fcfd2a
09fe3124e77bff16
f6dcecf6fc00e1fe
e7ce33f5201930d8
2adffa1ff304ff13
1a08470ff3393cfa
09e0e6182fde0416
11152208e4020af9
ee390f0fede1f12c
21fc3c1243263dc5
0715e9f900e0ed08
0e0c140a06c314ed
05fa2df2f9e40225
060710ee3cfef20a
e4fef4ed1fdcdd29
13c000ccfc102607
f2fc17fefedad9e8
f13c6030d90f0e13
0a21d61d01c7e63b
031934041145080f
edea02f9f20301de
070f110fe62fdfd6
06d3e60f26ee16f2
08d247e4fc36fef9
b3ecf0f5e1d6f133
22fd3b15412a40c8
0616eaf801e0ec07
0e0c130b09c315ee
06fa2ef5fae30025
f3ed5e10232b33f1
d3eede0a0ffad50f
1c032aef181cf3d1
e9efdb16f1c5e645
33f60af5fa0030ff
ffeea21de8f4fde0
dd01fa10f2051de4
32efdbe801c4f134
3a01121b000f31e3
b51222ece1e244e0
ff2a101a0110fafe
eff305ff12e711e8
f21317210a04ee01
1f0ace14180ce7f4
0ff70dfe05334ce9
f11b2d1a1bab2107
f4ec5d15212d33f3
d4ecde090ffbd50d
1c042bf2161ef6d0
eaedda14f4c4e243
e7f512f3ce2519ed
c2edca0003dbf226
ffef0ff9ff0d21d8
0cd0d71abc21ca1d
08121b28e303e904
facc0805e000df0c
2cf50bd9f119e133
d317ebed25e6f3de
d62d2f2aef2428eb
f8efe9ebe2c4ec0a
1b051dcded36fa1b
f33fead9e5bece2d
12f63bfe281e2518
13de0abe10f3f6fe
0ee90c160e1ee2e4
dd0af13409da0f4b
e8f413f4cc221aef
c4eacafd05dbf025
ffef10fafe0d23da
0ed1d618bb1ec91b
07f43a04221940ff
05051cfdefbdf1ff
f90100fb0e2320fe
3cfc32030f04f0d5
fed85613f74537c9
a7fcb41501b7d627
f0ee2312fb1e02f1
e303020718f3ec23
2e3319191118cde6
fce8e616f8cdec10
2efd1101c7fe1fee
3ff7d7c6e90406fb
0438260efbe303f0
070dfd1119ce0cfd
3302311d0412f212
c5e80119edf1f008
07f43a07211b4002
05051dfff3bdf1ff
f90100fb0c242100
3d0032050f05f3d4
2d1431052f15f907
feedd1efdeee1616
0e4c1013391937fd
a001e600f4e70bfc
0def07e5d8231dff
0cecc9bb2ac413e3
ebf715e1e229270d
261713f0e50302fc
fc0339f7cef41fdd
1dfdc81011eabcfa
2823e904f817061e
1000fb0a01c32f58
2cdb20240e3b27cc
f600effb02fdf1f3
09fb0d1beb2d49c9
ecfcf50c0cf902fb
2c1631072d17f807
ffedd2ecdfec1518
0a4c0f14381c3700
a0fce6fff6e70cfd
3f21282f1b142c1b
f1fc1cf30bb5f738
d30c4ec220350edf
0401fef10aeac806
280afa0e0de812f3
e803dfdef0e1fe33
e906ffe1ef1ceb00
f4cfefe008ccf223
d4f926df08231dfb
3ffee90f19f40cf7
34151fe1fa1d1c20
c009d50c4426def4
3b0e151e111e07e9
0e3adfbc1fd119ee
2a150619d9221803
09fbe0e9d1ebe50d
3d2425311a152a1d
f1fb1cf40fb6f438
d20951c61d3610df
0401fff10ceac803
031e0af0fcee0319
c512cfdc2915cd16
fa362f06330d1508
29b6ebf624eae42b
1dcf0ffcd0070ab9
1cf7f8de01c6dffc
311742dd14271a13
f6f901dfbdf1f2e6
11f243ede12409c4
130ee0df08e00c0c
10112911ef2cdcf8
cc261ef618aada26
2ae9e2f7ea4e0207
0ed4d0de03f0d7f7
ebeb070a09101201
f2e7fc07fbfdf6dc
011f0bf1fdee0219
c40fd0da2717cc14
f7362f09320f1509
2db9ecf525ebe22a
f80327ea09013dc8
23eae1ea0a24f704
24ff4d400c090006
ef0a2ec7f0afdcde
f10e4e06e2fd05e3
0c1dfc1f00f815f3
e92ae529db252d2c
e41ae3da35d6e60c
1f4c0c0d0b2cfc08
0b06eb0211bdeb14
1e0f29060d1515de
f8fdd50df6c92a0e
fe1e2af92639e8eb
e0fbfaf123e9f911
1feae7fcd8f963f1
d1fee51ef8ebe8f5
f80228ec090240cc
25ece2e90924f704
24014a440b09ff06
ee0a31c9f4aededc
20021cfce0de1aaf
05e4031604d10316
141b2e2be90d1ef4
bff8bb020415e5cd
0530241203461a07
f2facfe7fcd0e3f6
f53420c7dc351a12
eb25fce126dd2e06
ffe5e7270cfb12d8
e8c5e2ea01d00605
f20126ef3d230c0f
140634f915befacd
ff170304c50722de
fa1fe1d8d2c6ccf8
0bf227240ae204f9
fa10f5f72fe7e029
20041cfde2dc1eb0
07e4021606d10216
131c2c2ee80c1ff5
c0f5bbff0315e7cc
eaf51b241126f5ec
f4ffebc8dfce0f10
08183bfb0a0d30fd
4524acff29ecac37
35400c14ef3c1f00
07ecfb0203b8f91a
420a29d203342d26
f031cf0d11e4ef09
fb04eb15c9f7f807
f0f6d7fbea030ae3
eb1d07f0f80333eb
e741ffcff5bfe416
24350b16e30f0517
dbe0e6f12016f605
fb1cf32fe21edce8
03ee16030b08eae4
ebf419260f27f6ec
f4feeec7e2cc0e11
07183bfe090e30ff
4328acfa2aefa932
f22207fedc3aee18
ca06e119e1e9cc03
1728ec0bf7dc0be3
2ae3bc07481bdc08
0f0a201a091020e7
cf0213d420e8f5ff
f60ff32ffc420a0f
2d181ef328d8d10c
f4ff132e1d2910df
f4fbcf16dee51d1a
15fe151f034110fa
35dad32ad2e7eddf
4c020a0bd529191e
ebddb6f324d40722
fce0213fe1051de8
d501f9fa1711e6da
f02107fed938ec17
ca03e018e2e8cc00
1529ec0af9db0ce4
2be5bb03461edb06
f71535eaf1d83b19
daf2e6e101f4e807
f50b2b1bfd260fd8
171bc402f7bfeff0
0b0e1d1f102ae2ee
e704cc3fe8fce8f4
e603f83fd0372501
d2e505db3beed31a
08ee00040e06fecb
18fd04dcfed61b15
0711e3fbae071f07
e5f709bbebf0fdcd
e10b0b141b2c33fa
e8c9e3e8fbcd28e0
1016e3fbd1182905
d309ac143b01e217
f61436edf4d73a1c
daf0e7e001f4e806
f50a2a1dfb2611d9
161cc4fffbbeefef
49220def022209bf
0fea050f0bebdce2
10100223d2f80f1b
eddff7b610f7ed27
08e21a0af51f3ef0
f028c61000b1dae8
3b15351bf01436d2
e5eec810ea1c12ed
ff0314e4e10a20e2
ecf70bf2e3b2c9e7
fa1b0538efefe2e5
17ede5d22ce5eade
ca250c071f0cd505
2aef27fb35fd09f5
00f42f26fd4617fb
ec18f0e835dff1eb
48250eef00220cbf
10eb040f0cecdee0
10100123d3f50d1b
efdefbb610f8eb26
081d0419ca1c29d4
26f905df180511ed
2d0815eab20b0a01
fbf9f720f3e9cfd2
011dd71d033353ff
05e81e0a27f2e41d
e7de32f4da09001f
0014ccc732e42437
03152336ce13fd08
0b04c101c9e2cc30
1609fb1dfa1ac3f8
e5f4f4d8ebcfdbfc
fffa0f1fe41c4520
03e1d109f3f9e20d
310910491e291320
e1d7e11605f813f4
061d0319c91a2bd6
27fb07e0180612ee
2d0a17ecb2070902
fcf8f520f5e9d2cf
ed0532daef3bfb0a
fb12f2b41f140421
1c19063ed802e02c
f5cd291224d3cc2b
1eff010313dd320a
e1f5f7ddf9ded215
050510050a0e43c5
04f0e4f00fd4ee10
3d001b01f7ebe8e1
01f210d82cdbf6bc
071f2a1af40812ff
e7fff1f42affd201
04043019023ce810
2e1ce0bbfca0fb01
e2ffe6d7f5122a30
08d0c6fb2cfaf0f3
ec0434dcec3afb0a
fa12f6b41e150221
1b1b023ed800dd2a
f8cd281526d5ca28
0c0626210ef84cf3
09d306234bf703f8
290cd3fdf8fb18c0
f607cf0f0fd1ec06
dbe3044ae12a2efc
e0c806171eeb090d
152c0300ee2910ff
2c0c08ee17e1e0f6
2654de3b03013736
0c10c7dcf30fd40e
f2f21c05f81b1b27
d706fbc825f001dc
03e1ea0a0e3af00e
01e5d9e125db2c1c
0f254f0af719f8fc
051bbfdb1ff9eafe
0c0724230ff94cf7
0cd304244bfb04f8
280fd3fbf8fa1bc2
f606cf0c11d2ec05
ed3c0ed10d1c14df
02e2f4e126fc08d3
15f1e045ee0425d2
05f905d622fdb806
17ed1923cf15e3f6
cd1bf40507f6f608
0beb2519313d3fdc
fdec0cb83eefeedf
0610221b05371729
06e001ea0dce09e8
ca2b27eafe0e071c
0ced0d073be1dde8
162d4635c4190a1f
08f5fceee8e3e01a
20d50dfce3e1e2b8
f1efdb040d04e5d5
ea3b11d20b1d16e0
03e2f6e026fe0ad4
16f2dc43ee0328d4
05f907d622feb702
baf12612f1170211
e8e249fcf7d4da18
1301f43be2fe00e3
07fffff9e626fd0d
1ce3132fc71f2536
0ce1ebf83115e6e1
2b022e1f0a2aef07
cdd5eecef6d4ee06
361f3afcfb02001c
1107f3032bf8f11b
0125f401d31e42f6
cbf9e6f70ff9b4eb
df150734d002d221
2013cc160ed216f0
f727100be718f8f7
1afb03cf16c9a527
bbee2514f0160211
e9e14a00f9d3d916
1302f03ae2fd01e3
07ff00f9e424fd0d
04053a3308e22033
0fdb12d31cb0cfc2
16f51d05ea24eccd
05d920d72409f3b9
00fa1c14da1cfd03
03ece5f8440ce3f7
290efd2de215de0f
0ac8e1f5100fcde3
182908e30c0650f9
062cfad602f1d50f
0fef1348150c102a
f8fb16ecfff0fb0b
ee172bedfb030eb8
0de4db2a1bf0f429
ecf6e227e53dfde0
dafbefef4ac905f4
0405373609e31d34
10dc14d420b2d3c0
16f61d07e922eecc
08d922d9230bf6b9
0b0beb22ecf922e6
e8ffecbe00aa124f
2f34671cd5ece312
f2ecf7e40e230d09
071c1b3add2e2f05
15c527fe19e0e5b7
0ccd1309fffb1a00
0ff5130830b9f018
e92816e1101f16eb
0517f9251fe1e202
100d211ae4fd050e
0ef106e722d9ead3
0920de1bcc050a00
1d07d1f402eaeb0a
1fdff72ce6e01a1d
0eefedcbfffed8ba
0a0be921ecf823e8
e8feefbd04ab0d50
2d366522d6eae210
f3ebf8e40c240c09
2116d811e5fc0933
0fea07cb03dcfd01
0d010efb1efc3d00
f4ec0ae137d723fd
29f03332f01a13e3
fcde0409edc92230
15f1fa10aff501cb
1dcfdaeb370de311
c71528190f1a21f9
04fde2f41dcd0ada
2006d029e0fe1a3b
f81506ee0ee3ece7
fc0e2addfb164259
2100efa7edf7d416
fc1e080bd2f1f903
edecd8f14b04d8f8
2017d80ee5fb0633
10eb09cc05ddfd01
0d020efb1efe3d03
f5ec0ce139da23ff
d417eb3209f00937
08fcfde728ddca23
03fe16fdd0f92708
eb0e0e451d0ee413
fa031a19e8192214
f8e9d10036e211f7
1af10c05bd41241f
07bf05fc2f13051e
e61b0c1d1b3fcc06
f812e0bbfbe8b7e2
d9ede340e1fbece4
ede216cf19e7dc12
223e3a3bd6ef1c10
dfe0d4ee240200cf
d9feeb0a280bf4fb
d3070aea09e4e4ed
d215e8300af00638
09fdfee729dfc920
03fe16fed1f7270a
eb0d0a461d10e312
1b3e154fe9e55f00
f5eff7bb26b4f232
46e511f9030b2f09
070904d915e812a8
1beae023f942e7ef
ecf2ed0123f7ea32
d545e7f50a08f60a
fa07dd0136e6eaef
f8f81d06f30ef41d
1001fbab28e4f505
000c30fbc3f31222
fbf31f1b12fc0108
ec3b0705eeee0704
230b14ed23d8d6f4
030a091401e105f7
19efddc61e0edec4
183f1050ebe45f05
f6eefabb2ab6ef31
47e912fa020b2e0b
060a06da17e917a9
ff070338c93231fd
fb0dc5f733f707df
fd14300c0a1c010a
23e008ea3bbdf41c
2bf924ea100b5ae7
0e1700f8f41509f0
e60afe1fb8faf4ff
f2002ed90e21f0d6
1bd8e8f4d424130b
fcca23ffe6f6cd0b
18041008e2f6022b
e316fcb919dbf702
221448f8ce25ecf5
0dc71ad81806dced
ff37e734f6f90a09
53d9e9c5161302dc
fe070038c72f3200
fa0dc5f433f909df
fc132f0e091c010a
25e209eb3ec0f31c
f51dfc0e1423fdc1
e5e7f109f3ff0613
ce0412c7e6f20e0f
fe0cbed83bf6d1f7
e6f4ea3adb0e12f8
f0e711e41cd0c9eb
fb281737e224f305
fcd9feba142103df
20bff504cf3af938
3ebee2ff130b08ca
3320ef17eb0aff25
efd8f3ca4101d400
d8e2f2f31ce72c12
fff4f7c418dbe9cb
19060318d80921fe
ef0412ed2b100038
f31cfb0e122400c1
e7e5f109f3fe0513
ce0115c8e7f10e0f
fe0cc0d53bf9d2f5
19101212fde102eb
03ebf9d64e1307af
f6100c01da1af710
12f1eb01e0f6eaeb
12efd71ac71fdc11
3802cfe608e7c2ad
1af8f3f7e10a0b0f
fac70cd0eae8e83b
08eb1beaff0815f0
b4320abc26f6cf0b
2230e72ad1f70a03
2ba801af2213e60b
e80e2431bd061805
1fe6efec14fa0701
fff6ff12eb210f1b
18021d2217e5e8ee
18111113ffe103eb
04ebfbd64d170caf
f5100c02d918f60f
12f2ebffe1f5ebe9
