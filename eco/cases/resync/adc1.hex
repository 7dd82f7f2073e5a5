16fe1223f1e44f0b
efebeaed26dacb1a
15100f42fdeaf8fd
0c0605f704f0ff48
1602ca12053e150d
d60e3e1ff5b5f8cb
27e12647fe520de5
35cfe8e8080bec18
1a23f61be610dfef
e0e5d5eaf4e50f36
f5040702cc302b13
d0e7c9dafa03dd09
22ffd70cdffb0bce
de00e61df61bf3dc
3716140e0926361b
ca35fb09e93b25eb
130f1309e41000db
fffa0bf717e5e824
2e1fe34cf74539c7
f6fb180c12eded08
2c070f3101090e00
06f5dccbf004020c
fde31f27c54c1a1d
f20be0ddfdfddb18
1a21efe515d74fef
e0ffe4fd48cbd6d8
fd0c2b401c1a37ff
f2db0608fdce16f7
201c20f01d3a090f
f8ea0dee19ecf7db
150bf619eef4fea8
c832fb09e63a26ed
1210130ae30f02db
00fa0bf718e7e623
2c21df4af3453cca
ed0f122328a9d509
f604f717fc2423c9
e0f9d8d7f7dcec02
1001f02ce828e813
cef4dbeffbe7fee1
2d17441ae0f002cf
e2f715ddf5edefff
2644081008ff381d
11fb1103dedacd27
eb0a421406ee1136
edd8f6eb07ef31f1
f404e22bd1031bd3
e0f8fee8f4f5d51f
083eebea0af9feda
a829dfc23de6d815
f2c6f101ee082417
ec0e10242dabd507
f604f617fa2326ca
e0f7dad5f9dcec01
1002ed2be627e712
01fcf5f8f5d8fbd1
0b1bed2dfa37f82d
04c5ccae22040413
28092406df022cf8
fb12febae4a11e17
143afa180a1a2e09
ec1df2f30bfbf803
1ae8c318e3305deb
d2e5103f29fdc311
2ffd05271fe11c00
e902f7bf0feeeb02
16faea080eed06f9
efdad9f808cc0e09
f6e540eaf0f323e5
f8c1f5e926fddd34
1debf2f6f412fcf4
01fcf6f7f8d7fdd1
0a1cea2cf737f62d
07c5d1ab22060313
280b2407df002dfa
f003e3d017f7f1e4
13f0082be2ff40c0
05f7cdfb2ebef9f0
4d21e82bdff41ef5
e5f80efdeeed2a1b
3e370d0e1d3ef410
de17f8fe16f6db2f
1f1b28cbc603f60e
fdd511090609d3e0
fe11bb3d061955f4
1900fdfae3facf1b
0cda202a15351a0b
03dbfeef17f9eeea
0f00ed38f9fd0212
0bdfeee705e32c4a
2af01913ef1d3513
f002e6ce17f8f3e3
14f1062be2fe43c3
06f8cef831c1faef
4b25e62adff21ef7
05eb1ff82803d41a
1b24f13c360722fd
d8ff05ba31f205fa
38eae521132638ee
210701c4eeceec07
071a250bd90f15dd
f517e4e60a14131c
3107f03401173d2d
b2fbd11309f8f802
0b172b0ad60e12f1
e10e15d329dbecea
1ffcab22ec1904f5
08f1c3181ce0f5d7
1f510bf815230708
ebd7f6133403ee24
bcf928f6220b1df1
06eb1ffa2805d318
1925ee3c360a22ff
d8fd09bb32f505fb
3aede320112739f1
f0e342cdf906ef2b
1f161c12ed292f11
c8e515d215e1f5fb
0d17d2f6f4013ff6
0322c4e0f4dadcdb
051129f6e9b920dc
d0f9e7f62805db14
1118051230cf25c0
10eb20ec00d713e4
16f90232f1061040
fcd9c9b00be9f218
fa150de9e328fff8
0609230c0ee1e406
0f3419e7d72835f9
e922f4c71acf0a04
37faf91df43ee20c
f2e344d0f805ed2a
1e181b13ea272e13
c9e218d317e2f6fa
0c18d2f3f4013ff9
e715fdb3fbc7032e
24290e17ef2c361c
2c22d2ef42f7f7f0
0f443509d4184eec
07d8ee07e90de1ff
451cf8fe17113a14
c4e60cdc32f53650
fe07ee0de90a1a28
d4db2b07e510e7f2
dc18100b0eef1bd5
06edecf811f0ebf9
07050822022f01f3
021e2ac90400e30d
06efee19ed2a3f04
d0efd2da23ec0ce4
35fed800e610ea0f
e61401b3fec7002e
212a0c18ed2b341f
2a24d3ed42fbf8f0
0c45340cd3164ff0
d80f18c4f3cffd0d
39eded40e90c0431
14e8160c1f12fe01
021abee7e8321ef9
b1ed00df18ebc90e
f60b0df1e227d02c
f2f4f0c4d73bd605
fcfbf704ed2d15f3
31fcfd0213e7dd22
2601111ac81a250d
e3e1f5c3132fdd10
d72e16f9dcfb0ff6
faecdd012addf50a
0243f92e2c3f2cf2
ddebcdec1df7e2f6
4be9041c250b13fe
d70d1bc6f6cffc0d
3af0ea3fe90a0231
15e9150e1e13fe01
011ac0e3e5311ffa
efda16d9edb6b20a
f5250aee020f2d09
ffd805dc41dbed0b
070ae51dee1036ff
10d8fb0b40f71dfd
faee301907f01ff8
c0f0f70232fd042a
14040003e30029ea
d5f1c8cc0dc5edf7
15f7ee32f6292007
0203c125f716cfda
3514f00c2423e0d6
e4de1fe3efcf11e4
f2e6d42bfae428ef
020d13bc4b200f0d
2b2ffe100e041739
f1da18dbf1b5b206
f3250bef010f2c0c
01d807dd43dfec0a
060ae41ced0f3602
d2f423e12cd7fafb
f7f1ea41170615db
e60f29d620ea27ef
fde7030cddf81fca
e2e90ce12fe09223
0f27281b15e522ed
22d3f3d718b8dbeb
052cf1240f1d1aff
0003e81512f0e0f6
48f21d5bf00bf225
ecde010d1008eb01
fbfefc05df391017
fad61fda09090acb
330030f915ea100f
20e1ee20ecfbc300
2a2df3f9c013f1e1
d3f225e32ed9fafa
f8f1e73f170717dc
e50d2cd821ec28f1
ffe7020cddf622cc
fef3d304dcfd0645
2002eed5d20c0800
f7b81ef52107dd02
f70f14f9b21731ec
c2f30e0629d5d812
fdc11134ed0f0805
faf0fdefeb080be5
27221234e5430cf4
f0d6f8bb04fed1cb
051bf03d1410eef5
cae61102ef10f6f1
e527ea011c13270c
01e1ffde1de3fafa
ff0dd756d32318ee
ef4df913212cd1ce
152f111fef212803
fff3d302dcfb0345
2003f1d4d1090800
fbb71ff72109dd00
f60e14fab11332ef
23fc2bd53502f70c
0e07042ad5133bf2
fec4de0830eae915
111c0c2107ee0211
fae3eaeefdf7ec0b
e52ee3f5defa162d
d738e6ca10cb15f9
5401000f00f93b1f
c3def800fc17e619
0c00d114d30c0e27
e62a1af1c9edba27
081c080407e111d4
d4c0f2cf09efdafd
d9090d03b13c0418
f4dcf3f60ff527ff
f00ad42d014d1c22
23fe2dd73505f60c
0d08022ad4113cf5
01c4de0731ece814
0f1d0a2208ef0111
f7eae1dc05110bde
f808f625e619380d
f62339d833f9e20e
26401732d908f814
f01007fc240de5f1
24043512ad3bfefe
08d513f5263f24ef
09e1051bed3b0efa
00da100512bfaa16
2421d843110138f9
bbd72ad0f3fe30f5
f40df62215170503
ece5cf12f7eed307
f413dcf6db2425d9
1aeb04190108f3dc
1313200e17024300
f8eae3da04120ddf
f808f425e5183710
f4223bdb33fce10d
23421433d906f713
02e0f50ee8e6def3
1ed9f4340d3018cf
fc05cdd900fcf9db
152c2a06e104ddd7
f4e226fc16ec14c4
0a1a1537d4eeeffe
e6132eda04eccbe5
1c3b0119e0081617
dcf6fcd24824def2
e10ce9311c0b190f
e2db1cfcd7c8c20c
01f905ff1a2536f9
1abd340c0400e9f4
07fd0611b20e3ee1
c2faf2d834eceefe
e71be9eabbe1ef05
04e0f40deae5dff1
20dbf1330a311ad1
fc05cfd600fcfbda
122d2a08e102e0d5
15d045f509fccb0d
281fdf30eaee1602
03ff18c90bf6d504
fafc19ecb6fa15f4
eed2fed218ede9c5
3703ff0cfbea0cd5
fdf2f400e5f1ea2d
e40e0dfef33e0a0c
dcb5ead24afd04ce
defb15d7d9091910
e1c8fed4f8fff320
29fd2ee3e1112832
dafff2ddf7f8ff17
18fbef59d2231ff6
ec1314db040bebd7
d823b6fb1731f61f
18d146f909fccb0a
2621dc2eebec1604
03ff1bca0cf6d502
fafb1aedb6f615f5
db1ed5dd29effb3c
3b24f31cd3293927
17f20bb7191acfe4
0cebf224ee0320fe
f5c23eeb14182614
d91ffd2cda203c07
35dc38f23cfbf6f3
fb361b1ade1e1d3e
cd13e8f5f4f0f8fe
17192be401f8fd25
f7eaf8cb0f0ef910
1c1b090ce81c1be6
f82c072811d1ec13
0612d10a30fe0cf4
d2c8f9d1e7f7f5e7
f21bd6ecd5082326
d91cd7db2af1f83c
3927f21bd126372a
18f30eb8181bd1e2
0decf024ee0220ff
fd1d13c339d7e232
2f1fd707ecdde5ef
29c6ebd104d322e0
2e270103ed272112
fa1432fb1f07fdfb
ed16030bcae51824
142e10d6fb02cad2
2e340800042d36dd
aec40f0a18e4dce6
4a1a08370a171c06
1a11ff10fc11e000
3d2bf31d06f929f5
fdc6fbdf1df317e1
c0170016f9f01cfe
16fe06d61cd8dff4
e2ff03f1caf1010e
fc1d16c43bdadf31
2d21d705eddce5ed
2cc8eed007d323e2
2c290003eb262014
e3e7caf5efcd18ed
0d150f1fe5dd100b
19f4ceef5ef30ddc
0c100afd0e17f60c
e6ec0ce9eeefe316
2e1c0514fa0c3bef
e8eb4be10439e4fd
1730db0af7152a33
ccffefdc46cf09ec
1933f9fdf9e102eb
48e91d2330f3c20c
091ae522dc053b12
201138e8fbeee905
1422ff2ae2e30637
24ef15cd0ebccde2
12eaf312edfaf9cd
e4e5caf3f2cc19ef
0c160e20e7dc0f0c
1af5cfec5ef80fdd
0b110afe0d17f50b
05dd0fb4451504ec
f204210e0efa1304
e8ebe7f428f2f8e3
fd03e521d1f34004
08edd52217f5eee4
4e1acf19d71c23f4
31a4dff0f0f7f112
fa37db1b12d6fc16
f4cd07feee00f9e2
e2eceeedf8fb47f5
1502ffdb28dbf504
2c02062406221201
e42a292323300ee6
0219c80d080013ef
f6f728cc35aee909
39260932d825112d
07dd13b5441805ec
f203210f0efb1305
e9eae7f229f4f9e3
fd03e320d2f14007
0ff705e61fcddc05
1225df2bf401300b
0ae9fee834f1f2d8
08233340e1d917e7
d90d04f6fb39130b
1618fd3fe5f51537
c5270ff415dce7ce
17012ecfeb350006
17e71b043feccaef
2c27ee29e21aeac3
05c725d8d0190105
2420e5f1d40b2d19
37eb2cfef5eeebf7
fa01152b10132407
01cc46e10de6fee2
e20d0ddccad80e08
10f806e622cfdc03
1026dd29f4012f0e
0ceaffe835f3f4d7
06232f42e4d818e8
cd000bfbe2de090d
091e3eddd3eefcfe
dee21fd821ecdaef
de1ad526e3fd4b13
f61dfadb11df08ed
07ed0419212af91c
03dc31fdfd1517ec
09c70c19d9f2050d
0b1807ea1b23bfe3
221fe00ec4210214
ebdf25cf2d05dc1f
195f0221cb281c0c
2bda1dd9f921ed22
0d152505f21a2509
1cb4fb1d1c31f006
f621c912fa261444
cdfd0bfce4dc080e
071e40e1d4ecfcfe
e0e021da22eedbed
dd18d324e4fc4a17
f9eaeb0b0107df08
c81c1a06ebfc1000
02ca1dc9df1adcb3
0b18dd030bfdef2d
faecedc6febbded7
0e2abf33eaf80323
1f26faf2f2e7f314
20fc3112e6cc1be5
1ad7e7df29d2fe05
2017d707f1fd4d30
e1e51c082a12fe02
eb05ef06c11115f8
11e6ef18380504ef
231da614cc0c1ef9
03e41ea62de4f009
3e04fadbf9fcfc02
faeaeb0a0107de06
c7191908ecfb1001
04ca20cbdd18e0b1
0a18dd010bfeed2c
cbd32112ff08ddff
1943da2f06fa1f1c
1cc705e20adbe305
ef1cd5101afa0ff1
de0905ce3f191d02
fcdad827f510f9d5
e6d11bfc3bf4eff8
f81f230a11143526
19310ffb3ce1e2e2
0f121ec71e0b36f5
05e0f7e240020f00
d51ada211010e92b
0dfb05fd3a12f6d4
12fbe0f2c0c4352a
02dd19de07e4cfea
2029293ee207e20b
cdd12014fe08ddfd
1544d82d06fb1e1d
1fc907e20cdbe303
ee1bd40e1afb10f2
dfd43800fb34d3e8
05f9ec110ffce439
02df33dc13e4e2eb
e5ee393029010ac3
d4d71ceb15edccc9
eaf40afbdf1937f7
d308280f1ae91af8
23f1f4f7e91cf102
04c6f4ec16f5f1eb
f7f9151fd5c90919
0cf228f343130fe5
b527f1f2dd0406df
23e010e001fccf14
3259e612d2f82015
dce8d5da1bf7fcd3
ea18d322e01b2b14
e2d23803f834d4e6
06f9eb100ffde138
04df34df15e5e3e9
e6ec363329030dc4
f61112ef09f7e9fe
1bfefdf50b0915fc
2ba618e4f90cb1fb
0739e6fcc8eaed1c
10ef2ef009edefe8
1903082ae842081f
30c037dd24eef5fa
fd14270cd9ecf119
f1ef17fd3a0b5d26
fd02c12640e03606
e80ad9cb132cebe6
31f708f1f2ff17f1
08df18e8381cd4f7
211d0104d9e90928
1de8070116eacbe2
f50ee910dc4b132b
f51012ef0af7e9fd
1b00fdf50a0a15fd
30a819e5f80cb1f7
0439e6fbc9e7ec1b
fbd8fac81ce900ca
fa0df801da00e8e9
00d2fbfb38f1fbfe
eae5cb181f4b022a
c3de1ff50f0f09fb
40200b11091d2703
01e8ffd459fbf21a
e314d213dbf51f1d
e9fb4ddd2cfbcfbf
f1f1f30ae8f40ff7
1bfa12f72f00ddf0
e81ffeec0f021935
e40aeee515dde6f4
ea08ee19e5fdf2df
fde20ff8ce2efbc4
e5600de7f7a930ec
fdd8fdc81dea03ca
f90df800dafee9e8
03d2fbfb38f4fbfe
ece4ca151b4d002a
ccfbf10cf3f4cbf6
f329e9ffd7160e0a
27e72fadfaec16f4
f9ff974ff40f2705
d8aa2f12e41007eb
1b13eb0402ea4a11
29040a180b06dae1
e019f822ecf22ad0
e2e0ebfc23f318d9
e4edd6dadd070a18
f8eaf5a82822df06
f246dffee406110a
021b01031aff15f8
0b0f0923c512e747
e7e1dffe1df906ff
ec0f0a07d0db121f
ccf9f10cf3f3ccf3
f129e9fed6140e0a
28e933b0fcec17f5
f9ff9349f30e2707
eff421130ddc0c0d
ce3ae40a09fa140d
1510ffd4112de2ce
1b13eb19c4ecbe29
f6da1ef10803eef4
fce8ed50e618c715
1ff5eeec28afefea
241fb51ebfea2807
23021ce7f81ac7e7
2c191afae8e02f0b
0ae620161d1af1eb
1936f307f1e3f0f7
f5dbf2d3e0f0cdea
e1f522e2dcf320fc
ebeeff2232fecfdc
e33ac225fe2b01fe
f0f320150fdc0c0e
cb38e40809fb130e
141201d40f2de5cc
1a14ea18c5e9bc25
f5f820f70bf903c2
05fdc126e4d8fb1f
23e622fb080f24f3
0333c332f43031f0
0615f809f43ae3ec
f22a0c11b7bc0405
03eb16d3de19e200
f820e512d9f5fe0f
ecd214cf23fa0af7
ee051de7dc4bf51f
10d5fc310fe3e516
20e5e91024e42ade
e5a6db0af1f607ca
ddf1f813b9070e23
f5000de12903d8dd
f824d50ac01e3219
f6f720f90cf906c2
05fdbf23e6d6f91f
25e723fd070f24f5
0034c02ef23032f3
03043df20c3afde8
d435ce4ef40fe027
e9eefb27fbf92e11
ec382711b4091a14
05de06f906e40ff2
fa25ff0cf9eb1100
05cb41ff4203d8e9
e1320dedcb0e03fc
0cda2ec7e8d6cfc1
0a090d28fa07ef5d
f6122af92c28cb03
ebef072905ed03f3
f8f610fd0d12dc0a
de24d80000ea30fb
03010c071015daf7
56eefaf5cb1efb28
03043ef5093bffe7
d132ca4bf40ede25
eaedf927fcf82d14
e9372613b3051915
13dcff220d2bd3eb
d501020e0a070323
d6f43cf1281cee0c
fcfeff33effe340d
e3e1febe4105c9fb
282fc6dedaf0ef0c
0acafcf52f0c16f1
b43f0816c8fbff3a
101c4c0e14f5ccdd
dd06c909dad9fe16
09e905d40ad7dfc1
173104dfbefbf4e1
eb20fedef5f0fdff
e505e5c9380dfc0e
e4f316d6f2fe07f2
f834022ef403f609
15defd210b2cd5e8
d5fe010f09080123
d7f13df4261eed0b
fdfefd33effd3410
22e5f511fe079ee9
ece6dc0cc6ebfcf2
02d5200944f112ec
f5ff0d08f903fcf0
07f00dfaec45e7e6
f10bce04fd21e91e
0bef34fc22ec01e0
d227fb2fbdb4163f
170e2c29fc2ade01
0a2f0d1f08ccda33
e6f93af6211deff3
1420f1d0f5173130
07de17e514c70d25
ed31fd41fb38e90a
ebe9fef020fbd3f3
2418023de8050716
24e7f410fe079fe4
ede5db0ac8e8fdf2
04d5200b45f513ed
f5fe0d08f803fdf0
f9d12bdcfae205eb
f3ecd91dee052425
f4c520e01917a5de
f717cf3ef2f4ec25
2bf411062cf610d9
f60fcf01d20bdde7
07f00b280039e4e0
00211811cdf32016
fdd8fff928ddd8f4
1b2fe70b1411190f
be08dd36edeee5fe
c6f9010bd4dff02f
25fef0fa04fc1406
f7210affcfe71d02
2c134be20ee0f4d4
1530d816f0a5d2ea
fbd12ddefce206ec
f4ebd81bee042227
f7c422e21819a7d9
f617cc3cf3f3ea24
0cf815da11f507ed
fa1bb0dd0cd3f735
c5d8301f1d25cdf7
bd31d90bb72805fc
f5ff11c42b1af8d8
cb4dfff6070cf92c
0eebfa00eceff7d4
24f4eeedeef33a3d
fc00d9d815170eda
31470620d8e8ec16
00032d1c1618f30f
ee11f508edfd021b
1701fcf90fdcf229
250ffa01c7f914f3
4f2127e0f0171409
e127df2bec013119
0cf817db11f608ee
f91ab2d90fd4f435
c8d52e221b26cdf4
bb2dd809b52405fc
c82005e52efa06e2
f30b29d8ca06112d
0dbe0de3090704e9
de38c3e3dbf9cd2c
e0f639dc33c8f5d6
270de0f704f2410b
1bd8fae2252403f9
f1f2090fdadcfbfb
00fa270d1c0ac7da
e02d0b2e0df40e27
f6ff381b261cccfe
e51d1a2f13e91800
2dfc36d2d80ef6d5
f417a105fdfa03f5
19d410e22dfb15f4
ed051dc4feffe6f2
c71d07e52ffd08e2
f20a2bdbca030f2e
11bf0ee4090705e9
dc36c4e0dcf7cb29
f4e910fc1ef0e8f5
e832a605d90f1e1a
56f12a051913070c
1a23ee17e2fcf001
f1eef602f10ce4dd
ee0bcb35f2ff03ff
e50412ec5505c8f9
18e1ee14cf121a25
09000823e51105f9
f520220e0cfe09ee
09e625fc3148feaa
e938fc0cfae911e6
1cd9002afbef0bce
fa262d251edeee2d
0110def1161a11e9
e60c80ffd20ffd29
f5e910fc1ff2e8f4
e531a600d80d1c1b
57f52a081814060c
1824ed16e3faf000
06dd02eefae4defa
0c0d32f6edeafa07
2cbb2109063bf5e4
d2f1c924fefce30b
e903250f120dd0be
cf2af00001133314
03ec21fbe747f2fa
1610e44e0b0d1d2e
d8fefce31cf1f7e5
e20fe308ecdbf9e3
24d11205061e11d0
eb07d10cff02f8fc
15d216130af329db
c8f1f135a8d8f0f1
cae81b0543efea01
09fcf7b6b30d0a3e
08dd03eefbe3dff8
0b0e33f8eee9fa07
2fbe200b033cf7e3
d3eec821fffce20a
14aa09fc2dee0201
de210c0a402a3b0e
1be01dfaff281417
e51bad02f9f40e2b
fdf0060c0d48d1ad
ed230bfbd314e504
f4dc2d181ee9f312
e1fdbaebd2001bf4
10e4f1f6082bf006
2af7e72bbe091803
e9152ef2f90800bc
05072cf5d4ffff31
13ed0dede23ef7d0
f10dfb16b203d422
2a2819ee09220e00
0224cc0f00f7f321
18ab09fc2ef00201
dd1f0c0b3e2d3a11
1de21dfcfd281218
e31aadfdfaf40c2c
24e01fff13f90cbd
fdf0ee28f8e9221c
13d733171ddfdde9
d6f6c9e20d110715
17b6f3df1a1b1903
b82deee2bacb0bfe
38150807372df4ec
441c1f12e9effa26
f3fad7fd2224e916
06f9df0bf9fef201
2bd7164be8e521bc
fc0fab17e8061808
e1f701d930fafecd
f913f82c0bd5f014
fbe841fbfaf70ed9
0408ee1606dd31e1
25e21f0013fa0fbe
fef0ec27fae9211e
15d8321a1ee1dee7
d6f3cbdf0c110616
e4f520010b1e2516
1c40f2f024d7013b
14da1fec3410e4ec
db1ff5dcce1e2a1f
40e12c071049f6fe
0215f704d7011013
f9c60e10fc20c6eb
e3cfc6d9f0e50046
07f336c518fb040e
c9400142e922db22
0a2dea0213dfdef5
e20e061cfa02c707
10edfd1708fcd21e
1e08cefcfce4183c
06fd15f607fb10d1
f6f8e711d8c6ce0c
e5f41f03091e2318
1942f3f026d9fe3b
16db20ed3413e5eb
da1df7dccd1c2821
17c63e1632e2eabe
e700f7edf71e1c0a
ddf72efd2836fddf
0f15e4f922dbd711
1800fe0625591dc9
ddf4e33ff8e90c13
eff526e82df40517
e837263be52bbd44
14cd3af50f0beee6
cb0af3ef11fff6fe
1f07fbf4fc00e0ff
f51cfdded4122b15
19121c1e2717fa09
0b33f53013cb0b1a
1b1709df1e01e4fd
1121d6b704d6fd15
1ac73c1933e5eebd
e8fff8edf51d1c0b
ddf52eff2538ffde
0e15e5f824ddd60f
f4f62c370ceae5e7
103afc4be8bbf510
f4d10efbfa0a17f2
ff13ff1adb19e8ff
fa1226f34d1201c4
c402ef37ded80b37
48e4082e010af3ed
e903fb0eeeeb1504
13d71bf0f8f8e3c5
14ffeef4d1c82922
e9e028ee1407da0d
bc01f3dee3f5e32b
1d012df2d012cae9
c903cf000622c007
f0dc09fe161b31d8
09fb00c1fef0fecc
f5f529390deae6e5
0d3af84aecbaf410
f6d00efcf90917f4
fe13fe1ad917e8fe
27034cf54e02ec04
e422ea11fa1adfc1
e4ea050c1beefee0
0d13ed0c23ce31fe
1009210206102af6
d1ede0fdc5e9eb34
14f82d1055f52212
ee0f0f0a0ad9f204
d4d543f71f1913e1
f84317d4d6e90f41
23cb02f4f619dee9
e2d1d0f513d50d3c
05f50fdbe5faeecc
db18e5f4f1b7081c
130ce714fcdc19cd
f526fa1dfefe270f
27054df94e06ec03
e221e90ff91ae2bf
e5e9040c1cf000e0
0c14ed0b25d03101
06fceaefe0080bfb
c71dfd0fc0f72657
26f319fe0c0b1ced
480cd1d4de34f606
300433311b320a2e
01edf4f8dd07def8
fb1417fc25ffe4e0
d730c51a24df2b37
06ee0b07012900de
be20cee2ccef1426
01cafdd90c24fdf8
d41edbeefed0e903
fdf00a14d72824e4
ee2bf52722dc201d
e80d08bf31f1ffeb
eef8f1dfcb11f216
06fcebeee0060bfc
c51afc0fc1f42159
26f519000c0b1dee
4710d3d2dc32f506
fdd337184b310709
06e507edf1dddcf2
f711f5d22b0dffef
fe1cee16f8fb2403
28fcfb10db14db07
fade020604ff0739
01ea0f0701002200
ff2ce1efc7092440
de053fd904092f16
d1d4b81807fe102b
2a19e64c130c1002
fc42d0ebcdecfc2a
31c80cd701010add
d22de8ecf8c71d55
2dea39040e1a27da
ec270a0817fa0b04
ffd2361b49350709
08e607eef3dcddf1
f611f8d22a0f00ef
fd1ced15f8fb2305
61f21abf08292304
410cef03fccb1004
38c92a26d61af7e7
cbfa050af9081922
0fb7ef11170ffcee
fc26e31d0819cc38
090f293d0bfaeae8
fef8dbf4ccf3ecf7
020047faf50c2305
001b0d1ae7200815
f70ceb2c191909eb
1b1cfce8eaecf132
ebd50fef020e16f5
befcceed08c50d1b
320338002140fdec
e9e3ff1bbb0a3728
62f71dc1062a2306
4010ef02ffcb1005
3bcc2828d418f8e7
cbf7040bf8071723
130300db28070cec
0209f910e9d70706
d7db0bfc08150b11
e2090ee60a27081d
14ec16f7f3f8300f
c50dcfeb16d3cbc6
1bf01e031104ead6
d2c0feedd2162607
2a0e342ff85d00c2
f12de117ddedde26
fecf3cd61222e4e4
f2160ee8eae52b0d
edf72a0c36eb28e2
ef1cffdd01e20d21
25ff3f143506ddbb
f8190e1c3ce2d02d
130402db27090ded
0109f80febd50607
d9d90bfd07160a11
e2070fe60827071d
030f2f4c2d1e10c0
f710cde2e9c7eefe
06ee000628fcfcf1
e4fbf6fe09081905
1ce5f9b9360c2ce4
3401ea2cefe41721
00db3d0941fcfed9
c41c1d020dff1fd5
12c41a1d000cdee4
e932f4d7dee0e60e
080e1e2ce90d23f6
13fdf14ae7feea2d
34dd1a09e8f0dfe0
d1e9e9f70eb5e41c
28055103d3290def
e5ea2504f1fff311
020f2b4e2b2113c1
f70fcfdfecc6effd
07ee000628fefdf1
e4faf7fe09081907
1105001d2f0ef8de
eef5e70a06d2e93c
272d23202a2211fd
0a16ed291801e635
09f55605d72dfec4
f5ececd3fbd7fa2f
21d9302d2a1c0313
db22fa4de60f37de
f5fcf915e4230db8
032b1634d003fc1c
fbc2101e2c1b13eb
f200f6c9f401ddd8
1acb04151df403f3
ef03f7f6fee7d915
2a2942f6d9ebf20c
cb18f219edd52213
1006fe1d2e10fadd
eef4e70809d3e63b
242f2121282411fe
0917ea281802e333
101019d5ff25f506
e9140531d3d6eb14
dbd9312720743c07
010afcfc06d6d433
3e1e470becf40421
e6f405cee8211002
250208f7e61402c5
fefe1f13e91dd033
24e10629fc0de602
e810d8e8f0c93a23
13d1f0fd20f710ee
eef4f313f0fb150b
37e6151e18f71dd8
1f0cd207161017f3
25f11f2bea2908e4
f713c2ffcbe1f045
0f111bd6fd25f505
e8130231d5d4ea13
ded72f291a763c0a
010afcfb08d7d130
19d4ebdf1049cce6
1518de12bceb01fd
effb2ef8b84dfa0d
cc15e011ebf702fb
06f5f8065412f2e3
f209e4143be0062e
32de11f71af901f5
d318d9e607f10d13
f803072bfeec14f9
fdeffad0f71de3ff
dee41434122d00d8
000a0401fbf4fc06
160c17df250700bd
da02e906ec2cc517
2e05161bef4f3502
b0e4cecdfbf3da3e
1bd5edde0c4acee3
1419dd10bde802fd
effa2efbb449f90d
cb12df10ecf603fb
37d20dd9ef24f6b5
ecdae4dfeed01210
01c816160a0a15d7
fe0fdced1a27cf0c
0f1231d6060e10da
ff56f0f7f1e7dc2d
00ec0c01f1fbf0e5
e5fd1202c9e7eaef
f70906202b27fc1a
08d223c605f72b29
200e2918f54210fa
0125c2eff105eec8
48c6ffebf8fff0dd
cff4d6f1d1f41e0e
3a1ef210eb1215e5
08f0c813e4c9c923
39d40fd9ed23fab4
eed9e5def0cf1111
04c81417090a17d8
fe0eddeb1828ce09
ff1d402f290cf9fd
c9ff07f408d9fa35
efeef8ef27190cd0
ee15d00e15fc0ee5
e007f014ef0ef103
ea0abed90a08ca24
09ccfbeb25f0c7c5
d5f3dd1ed6f40326
26ff12fd231ef70b
f226a5f70ecb2318
2b1d0f20ea3fffd6
dbe9ff0ef4ebe3f2
32ea000fec223d05
e318edc7dacbe50f
04d0dbfc0a134520
fff1eaf9162ced4d
fd1c3e32290efafc
c9fc08f40adaf735
f0edf9ef251b0ed1
ed14cf0b15fd10e6
15b9fef1d0fd0be4
e21eeb01f00aeb30
1bf3eeec0a15eb12
dfa2dbe6e8dafa16
e21323060f16ebfd
0ae9ad0617f4f51b
171af9e3101527db
100ff4d5cb02030f
1df617e90ef035bb
d2fb02ef2f05de05
32cc043d352ce707
d83ff4ff04eaee43
05cb1011f535ffd5
dbcef2fd1fea08ed
19e535322d31fde6
f8f4f0edeccedad4
19bafef1d0fa0de5
e01ceb00ef09e92f
1bf4efeb0915ea11
e4a0dde4ead8f915
072bf5f514d80703
0300e80116e8eb17
180e3a20260333f1
d91d02ff1feaea08
fdd70ffa062824dc
d709140406e8041c
342a31ed0ce908b5
1edfd6f32501390e
21c329002814e602
bc41c8f5f2cbe11f
04e5053305200dfd
110abfe5fcc3071b
1c06ca292a480fee
ff01e9f6de13ff0f
3a0b1829edf012c3
ebfb15190bb8dec9
052cf5f416d90703
0300e8ff17eaea16
170f3923250534f4
d71b03ff20ecea07
180ef0ed100b0ddc
ec2a23e80ffa3529
1de012180cf8ec0a
e4431004fa0bca17
0a1dffebdf4b1fe5
08fecccfd1e4114f
e0e83dfa14e333fb
d325bbbb15d4ff2c
20430c1fe7342210
cff8f1f1dbe6dd19
271c22f3ea3205f4
e8020cf4f8f9e209
13cbf9141037fa21
def4cc370ae9030e
15ed3e19210627fb
0cd604e6f9091316
180ff1ec0f0c0edd
e92924ea10fb332b
1fe111190df8eb09
e1421005f90ac915
e40c384a23f4d1f3
f60eebd5e5ce0118
1ee307ebdafd25d4
f7f5fa0b17adff00
1bf5441d1a0909c7
f802d31b29f00122
f4c1dbe80e1b20dc
b103d6f2ffeaf002
1830160ae72608f7
f324fc0ec304ebef
28f4de020af029e7
f3ebe91e2503ea1c
fed91e0cf52402d3
c9e20c1400d8f4fe
49f82756070ff9fe
09dd05bcc7ded6e7
e30a344c23f5d2f0
f60eedd4e7cd0018
20e508ebdafb27d6
f8f5f90b1caeff00
2a034704040e1ae0
daeac1ddcafcd1e6
231009ff0611fd09
043701ece8061f34
25330502060c08f8
e8fbe8e6ebdb1e16
410e1b02ec23fb0e
05f0fe10f12ed23a
e0f9e921fa0e31ed
f601e51403d4141d
521ffe12151b16e4
de1a1ff707dfd22d
ff0a132ded4ef60f
e5421101f4f000e8
21af1d07d5330eb6
31ecbeda1502d7f2
2a054708030e1be1
dce8c3dacaf9d3e4
221209000511fd09
013802ece8051c35
32fe200a0c0c1cf2
da0ee3f1252e3303
3734101e113b17d6
ef01091aeebd07f4
142dfa26f5fa1f14
29d8f6d408ebdade
25caf8fdf02741f7
e418dae6dbe5f302
fae117d310fc26d5
0be7e6f112fdec27
29051501ec2429f3
06ef180adb09f7ea
3bef5923f933f9e1
d115efef1ace1f30
dbc1fb50fd17ffcd
d3f5f90cdaf5f833
3201200c0b0d1cf3
d90ce4f022303206
34370f1f0e3b19d8
ef00071bf2bc08f4
16100c23f22c36f8
f9dbd8dc00064b09
221d0c17f323daea
06e608f0caf2e2e4
27e3081dee222ef9
05fcc80613e9f300
3e0b3e19e322fe02
ed0a02fa2a0008f8
1a02ef04101d2bb3
ca22eb07f8f52610
f5ee1213e9f50805
dd1801efea0ede2d
00cf371f142bf5c5
e920f70d1abab11f
071cdf1e02315528
e1e4ef16af11f836
15120b24f02b36fb
fbdbdada00064a0d
201f0a18f122dce8
07e609f0cbefe3e2
ef3a1c180229070e
cd48f4ebfc0dfbfd
18e4f51c0cf02ffd
1800f4dd07dce324
22db251bf65d1535
c0dbedee15e9f6e1
452a14f1ec2e2805
fcf4d321060de3ef
d5caf0eb1221edc5
01d9c7dcf901fa10
22050627043916d2
1cff1ee3170de92d
31f64622e7220aec
d9f0e215cff20229
110ff10d1425f9ca
c2161beb0215eb2a
ec391b1a0029070e
ca45f5eafb0dfbfd
19e5f31b0cf12f00
1801f6dc09dde123
2b0bf729fb1723e6
fdda14f2e6f31215
2600012b324622df
06dbdfdbf9f8f808
edbd0ef6e6f7eefa
db0cf2f70109fe2b
30f1e61dc42140fe
c8ebdb1012da140a
15e44b0f170b05db
1712dcf0f8c8edf8
2c2a1c00e41b35a9
141ee92eee051be6
291719eddc0b1f36
e022f6e10902c0ff
060222472b2823f3
ddd231dd07e6151d
2a0df528f91724e8
ffda15f3e7f21116
2602ff2b2e4924e1
08dbe1dafaf8f808
fc0423f2e732ebb5
e7f7ec0c28e808ea
fe3030510128fff5
eef2e00323eaf819
44f321ecf61f1bdd
c8ee2be9f0cebf33
17170e1beb23fc2d
f708f9d6c9e806eb
1513e2faec022fec
f5e30eb91edfd9f8
09222c0d20e000e6
1118d401dee6f818
f9c52309212d27ec
f1ff12daf1e9e7e1
3ecd13e4fff3dcd3
cd0f0ddd1d18b707
fc0424f4e431efb4
e7f5eb0b29ea09ea
fb302b54fe28fff4
eff1e00125ecf618
161b022b1333f9e2
1326fcd1fee90405
eb1d29f4101122c4
f7eadecdf4fdc505
22c2f6f6fa2039cd
e9e8fbbf08faf32c
1df212fae32222f7
0a2bda1f1825242a
1a290210223b0002
21ea0f0cdfd701f0
3b1d0d20aa0759f5
d5fef8023308dee9
29fa1b132803fc0a
01ea041210fa0ce2
3eee053eeb2314f2
bbf1deead9c50e0f
141c002b1134fbe2
1127fed1ffe90405
e91c2af60f1126c6
f8eae0cbf4fdc402
0efa121719181af6
ec10eb0225f3072a
f40d13fbd1ec18f7
e5f6fef0c5ebb208
2213ffe8ff3928e1
1800eb2bf6b40dfa
2c1afa3ff4ede1e0
fa23f9f6eac2ed2d
2b432c32eaf8fcfa
e7f5efe61215e725
18125f4a1c272118
b825e3ddf11204e7
0fd7f820ec072a05
00ea06ef0af8051d
fc13f614c947fed9
d4063512ffdac9da
0ffb1018171a1af8
eb0feb0126f5052b
f30c13fcd2e918f8
e5f5fff0c6e8b204
27e53825e00806cf
29dcfce80bdd0f27
282b130ff42821d2
d6e0ace6cff2dc01
1208cfe5da0f19f6
d5f61208e7cef633
17eb2605ef17370a
fd1bfce60bdfc810
1bfc274a0337e7f6
99fd11d819d0fcd4
390505d2faed0217
0006ea02f202f719
1df4f226f5e822e1
20c1f1f929deeeda
1bfafc220ce80d0d
34150adae5d7ec1d
28e73628df0709d0
2bdffde80cde0d28
262d1210f22723d4
d8deade1d0efdcff
0b11071ffe3309f4
f25b26fc321abefa
0bf92f4e04180327
f214fbf512d5ce0f
fa0edf1eedefd2f9
f203e4f505f60b0d
f71b1a1305291bfe
c6e8f807fde1dc16
2b1d02ee253d172c
df1ce00817ac1435
18f925fed90e160a
f2d4f1bfeedfe50b
3be90f400afb19ff
e0f30a13f5d2c439
e6230df20ae50ccb
dfbcf9cf1e29f510
0b11051ffb3309f5
ee5a26fe301dbff7
0bfa2a5002180127
f113fcf415d6cd0d
29f7184109124005
12cee3f301f8f341
0222effc023602e9
d0110dfd33d5161e
3d2024fec8e200d6
ef3b02ebe0de17fc
15f9fa41e7f60eef
e8dcf004150fcbed
111b0b41f4f52216
ef1eb41acdfadaf9
071d2b11ec2a3a2b
fb04fdb81cdddf17
12e2dd2ef328f7fc
fce3f5e9d2dfd42c
440cfddfeb26da08
0ef51616ffdfdc0b
2af9144208134009
15cfe3f201f8ef40
0122f0fbff3603e9
cf0e0dfd35d7141f
1818fc11f439df14
d7f931e203e1b82d
0925dc08d90fe7f1
dad4eb12eaf4b809
0103472eea1f21ef
0722003137eadb28
2fe604f5ea36e105
fe2e06c20cd00e10
11111c0fdae500f0
09dfe5e4fd19f513
27ee05292e31012a
faf3cf04cdccffea
291e0015ecfd52ef
0b1405d30e1bc6ed
2f150a1407391cf1
e5deedc80a1ef221
1719fb10f138de12
d7f732e504e1b629
0725dc06d80de8f0
ddd2ea11ebf3b805
00021ff7f4f4dfee
fb1c0e12f3cfd505
12e92405eb011c09
d21046ddfad7cb29
2c0ee82b15181d10
b4a4ebf4fdb8f5f4
182dfd1504f335d6
f51a2fb83d22fa2c
21073c181223e21c
d4cfdcfc190deb1a
e81b232b19280c13
0e01e51025e7d63e
2407dd2e0d162a00
fe030fcc1af910e2
12fe2805f61719fb
0e0cd7082ddae8f9
00021ff9f4f3e0ec
f91c0e13f5ced502
13ea2407eb001c0a
d10d47e0fcd7c926
f424dc38f90c1000
df2bfdff19bb0012
15dce73fca001105
0de504d9fed4b9f3
091e1b2ce7130bf2
e71c24b616ea020c
38d31e0012f8edec
160cf601f402c214
0d2434f1300317f2
bdc50c2be0d9f0e1
e12829fae60d03e1
ded7eff61af6ccf9
2ae8d71fd046ef2a
e6e5ecdb0209ca34
1df92022fbfcfdce
ebcce00415e9e0e8
f223d936f80b1001
dd2afdfe1cbdff12
17dde43ecafd1106
0ee606da00d4baef
0f100727121430eb
d5cd1dfc1f00a2f5
4ff00705cd07d8fd
be16e0fa3512f922
1a08c61a013c31d4
ecf6ebfbe30519f1
1e0b0c27081e280b
d7f0edfb03f2d4fb
06dfef24fbea03c7
cdd8d7c507a0f7e6
f3072110c11638ff
21f8d4090cf0fbd5
1b45d816041cf306
1506f3d2f2cb06f2
de0bff1000fdfad0
0b0df6f80b04c813
0e110527111531ed
d8cb1efd1f01a3f0
50f40705cd05d8fb
bd12e1f83415f721
f50a41e713304627
f40611e521e0ea39
fc13ec00d73af2bd
22dcf6e804eed714
0509f025e6f90f04
eb09edd406e100d3
2eb73729031314e6
ebe41ecd08090bdd
23192ceff10b193e
d5b1e7d1ebf90b1c
1e09f616192233c1
c1eb0aedfee70ef9
0ff1fbf7f90e37ec
f1dbd2e1401cdb05
1227cff8e80ef81a
f61f1ed80eeed10a
f40a42ea1131442a
f30613e622e2e738
fb13ecffd438f6bc
24def7e805efd612
fbfdde32ff6217f5
d200cbe701f2d1ed
11271918bdec0531
01173ace17cede0b
182907081c0e0824
f6f4f6ee03ef02f4
17f80206fa0beb05
2f0c21ee001ff00f
1742f71215f215d8
00ed0de504eae124
28113e27cf0833d4
fa0fd6f9ffeee201
44051525e6ee3e1b
d813fbeb45db3005
22250bedd23d46ca
04de1cffc7f5fbf9
fbfcdb31fa6217f7
d2fdcde401f2d2eb
0f281819bfe90331
ff173cd119cfde09
3119d40ff13941d7
d8d81ce6f2bd0ae4
ff0ef52621020f0b
14ee0b012bf9dd24
07e41c4ecb0ae502
dede1af612f9d0e0
181af2dd2039e300
00e2f0e1fdecb7dc
20e72ce9efc7030f
1517e203ddf2d30b
1f2f325605fe0f0b
eed5edc61c02f329
0de01623eb1125cd
d60b2f073ec7fafd
170e1710eff71ae3
04e403f72debefe7
301bd30dee3843da
dad61de7f6bc0be5
fe0ef32520040f0b
15ef0b012bfbdb23
191209100d0d003c
e8cc22ea05f2b5f2
faf9befce61918e0
1bdae6ea01bef828
27fde627ea0a4129
12f6f3272ae9f803
171e3ffdfb0e1aed
d7cdf4d60fc311dc
40fde92c2f10e8e5
d9f9f8f529f20cd3
ddec203517ee0def
e9e1f3a7e6ffe708
fe2404070e0136e5
e102ef0b40eb111d
0803e30ed5054df7
e01cf3de450ae012
181308110c0dfd3c
ebcb23eb05f2b6ee
faf9bef9e5181ae2
1ddce7e904bef627
0317d9e2081b4a07
0804fdf90bf3de27
121ae90c0b00f7f0
07ebd7d815f308fb
f7d21a2cfa37201c
edd7180e1de8d124
f61b18f30011dadd
0df3dbfb17f0bff4
14f2f62cdfd802fe
c4f633d623def8b4
2434ed38e621d030
041affd91e10d920
1611341fe50def0f
cbdb22f911eeee21
e827064c0d183f02
a5f4e60afdeeb811
0217dbe0071b490b
0804fef90cf4dc25
111be80b0b01f8f0
08ebd9d616f408fb
19ebfa3ff1e34012
0b0fe7e9f8bfdadf
fd2a221ff4ed323a
06ebdf111ee8f0e8
10d9ec290f100fd1
ac04fae424121111
ed352f17261b051d
01df10052b0bf327
f91fe22edb260423
f1e3ee0016cfe409
f7212ce2dddafadf
d33927e7fafaef49
251c0102e41838f4
f4ea20fa1ae4d904
1a3af12a15302101
e1e92fca2ae412e0
1aecf73ef2e33f16
0a10e8e8fbbfdcdd
fb2a2021f5ec2f3c
07ecde101fe9f1e7
1c02df13d91f2a2b
03edd7e10cedc406
03e3e43afa441fea
d9ea1b0429c4c4e7
2425f212e8f01e01
eaddff04e7070102
113e0dd400e9140f
eccf0bdafa27f0f6
2fcefd5eb417edef
f3cc14c711ee2714
f020e9fed90b1914
f71fd5e6d6e9d829
220ef527d5f71a01
0a370d06fdf1121e
e13e1823f91f3d13
ede8d01313e9fef2
1c03de12d71d282d
04edd9df0deec403
05e3e139f64421ec
dae81b052cc7c6e4
