070010110922e8e4
c2e5e7ec06e7c219
dffaf7ec2a0fe1c3
df07ea0eecea0b2a
edb723062bf1d727
203efc5203e3190a
fb1645b53bda0709
e20ae1d0bdf52d2f
17de20f60efee6fc
e1ebe621281bf01e
0adf1519f6030c08
ff1ada01bc0de714
fdc618e70f12dae8
fd290ff0faa5f92a
17fbe5200ef5ebc0
dc2ffafcf7fa021d
f3e51ecd3402d4f3
0632ff06da121b17
33eeda1dc90b2b19
f50bdae413fb1017
2a392914f51c170d
2310e90afc230817
04ea05f9fa02c50f
fe10f321f7eefb02
1aba21d9302313af
fd24ce00dfde29ff
ef0e15e338ed0cef
d1fbe0ffdb231835
dceb2df4402161f8
0523f1f0edd64817
26f903eb1425f2b6
dc2ffafcf7fa021d
f3e51ecd3402d4f3
0632ff06da121b17
33eeda1dc90b2b19
e707f9f3e90ee01a
e0e8fcf312020fc8
f213ca1925d91c24
100b00ef50fdedf6
ff1e40fbe5ce2f3a
16181a1a170d2002
dc06d1352ef611fd
1edc26b11a0ffddb
f51ff519ee1010eb
24fe3d003c03f1cd
0f2d0026aded1613
faeb26d6eaf1f8e0
dd67dec8e9e7082b
1e160d28022f0422
182cf2e3fa1907ea
d605280516f1f6e5
e707f9f3e90ee01a
e0e8fcf312020fc8
f213ca1925d91c24
100b00ef50fdedf6
e7f8f4e5ded4effe
01f427fc2b15c6d1
ea1cdbf10eeccf08
f003201bf6140e0d
36f0c305e2f4241e
45e3d724fe1ee4fc
1644f023dff94d13
f8e3f2f52ffcfbf6
14ebc602b22cc80f
0eec06ff29060bed
daf70023de0b23dd
1af7efc9dcec08c8
1246c9fce60c1e12
12f123c9f431ded8
da14d1170ce7f02f
10bff0f71cf105d2
e7f8f4e5ded4effe
01f427fc2b15c6d1
ea1cdbf10eeccf08
f003201bf6140e0d
fde03303c00b0911
1118f3e8422fe1c1
f931e80702d93704
14b7f4c14ffddbea
0449c918011dd50c
1df540ec150ae903
f3f3e306ee112119
15d1de06042afd0e
f338e12a09eef50c
e5f7180e1022ec06
fff5bbdec72c0432
2bd911c5da08faf3
f90bf3fee50ee612
ff091d1de4050cf6
2300dc2ef80efa27
0dde17491f32f1d5
fde03303c00b0911
1118f3e8422fe1c1
f931e80702d93704
14b7f4c14ffddbea
1ee21730d6020214
f6e8261a3614f107
08261cf3fa0a08fb
43ee3502135ef8f2
e4e6faf2f7e5f110
39f1ebe5460fdbab
0918e918e10d11f3
e9f30df92a3220f7
230d12fc2310f4fc
14cf2bee30e0e1ec
252aec2cca111822
fee21bfe02f00ae8
f119ae0f3515fc2a
1aee1ad3ed2afbef
e914a8e3ca00353c
1bd4e500f9f5ef0c
1ee21730d6020214
f6e8261a3614f107
08261cf3fa0a08fb
43ee3502135ef8f2
f23ac10b05110316
17f5222be90615bc
fcd0afebf7c404db
22fc07dae5d9d50e
052816ec0ae7ee19
0ddb1e080906eef7
d5232610ec1406f5
17fa24ee0de7d2c4
08360619d4ec02f7
efdc0fddf513e1c9
e14bda05b1081a22
ea041703fb2eefec
15dad817e0f1e40b
f5f1221446280fea
ed400626baff1c09
ee18e1c436e4f3de
f23ac10b05110316
17f5222be90615bc
fcd0afebf7c404db
22fc07dae5d9d50e
da16ef01dce237f9
fa09dff40df10910
05e0c84ffe002c10
1bc208e117fadbc6
b90aee1ef3c4fd33
f1ee09fe18e8f2cf
fb3bef3007351b05
eef417fc2a3c2203
1020fe20dadef3de
56d82e071af4f4d3
1118ee06de1aff05
11da190cec1225c6
4306e60fece2023f
f3ef19191dec1011
0f0c0d021a011611
13f430394b10c0ff
da16ef01dce237f9
fa09dff40df10910
05e0c84ffe002c10
1bc208e117fadbc6
04ede116dce1fa00
f0cfe90b0b0edc0d
313adc07b3f5d91a
33c4d802f6d9e9b9
dc2cfd0bd6db13f5
0fef6c0c34d8d3fd
fa19f6f3f40df1f7
15e0f607e9f5fb06
f4edd20adee8e554
db4408f92108f7dd
0801e52ec7154938
15dc0ad9f81f12ec
061df5f2fce62f27
10f9eedcf817fcef
fd0ee12ff5f0eff5
15c339fb03efe00d
04ede116dce1fa00
f0cfe90b0b0edc0d
313adc07b3f5d91a
33c4d802f6d9e9b9
d052f9d5fb010c13
140527c80618ddb1
fe16f2e7ef012253
ecf818b720e7e8de
3018bce1f6c1ef01
0cd810f4d0f5d6f2
ebfb06cf0503060a
03f7180d2a3302fc
d909f008e8f72303
c0d21cdf2fe6fee7
2dcfeb0cc705e9f9
26e423e6ef0c1feb
113dec10c9221807
0df005e530f0daf4
dc13232600f8131a
20ea05d7361b122f
d052f9d5fb010c13
140527c80618ddb1
fe16f2e7ef012253
ecf818b720e7e8de
f5fa17f50af701fe
22eff2d003cde9f8
102bd90c00f50f0b
fce00b046c4505de
e701f10cc1e61630
c516ddf8e4e30cf0
fd20b0f304ce09ed
efe023fc19f7f300
202ad2fceb0ee643
05b749e50ac70b22
e910065401ed0b18
fafb1be62dcfd6e1
f42d041afac82afc
23f11501faf8f9b8
fbf709f5c5da140c
2bf2130d2700daf4
f5fa17f50af701fe
22eff2d003cde9f8
102bd90c00f50f0b
fce00b046c4505de
eb37fcdd032533ee
20d6200f1ff0ede0
cef8072b11fb0bf5
16f43c090ed8f3d2
172411280b1a2009
03ea19f6f912e5ff
c918edf8bfcff516
f80eedfa30f8e613
fa07f02c37fe2353
06c815fd5f40e1d4
164af00ef8f02233
e5c9feed32ef1c07
09efae32fafff618
e9e920071afd34f9
12cb0bffd5daf718
f2ee15d62605e412
eb37fcdd032533ee
20d6200f1ff0ede0
cef8072b11fb0bf5
16f43c090ed8f3d2
e8d71ff8f6ee21f1
f1f74ef907d8e816
dc2421f3fdedf21b
d4fbffd8092dabea
e102d62bfbc40328
02e304eb00e21809
c91b090d07eee922
ec233d0528f1f3f8
1437c319d327ff53
0ec146ef3503ebdd
1121ddfbc4f9050c
f2d6ef0bee18d109
e6ffc32b00e50bff
0fcbe4014803dceb
1e2df905d805fb18
fff4dddd0ecd05f1
e8d71ff8f6ee21f1
f1f74ef907d8e816
dc2421f3fdedf21b
d4fbffd8092dabea
1f1d1404421bef3d
e1dce5e01bf4eee2
fc14ec31eeccfbf1
fcc653160de4ecee
0438fac8f30b2255
1ef1ffc82905c502
f441e4daee01170c
132a1de344eef3fd
e1fcdb06d2d6ebf5
e0001cd439e9fbdc
0709df07fbf5f701
10cc17b3fbfacbf2
d2d8fa1fe1e90709
1bceefff262bcdcd
241ff414f5fe0aeb
f802131c12ec1d0c
1f1d1404421bef3d
e1dce5e01bf4eee2
fc14ec31eeccfbf1
fcc653160de4ecee
15fae1fc0bd80319
01e416fb3111d2d0
ff2c1c2ff6f404fa
0bd027e9fa5ac0d9
e8261717dbe80030
0ad91df2fff7f925
fb03d5f1cd2326d5
ebf6efcaf5ec10e5
41050608fbe9ed2a
0201321d280bf4fa
e92105f1ec2c2f27
27d611bc36d4fe0b
2a1bf2d8f6622c33
27fd20d52b141ee9
fe1df61dcefafae2
0e082af6f91ee7e2
15fae1fc0bd80319
01e416fb3111d2d0
ff2c1c2ff6f404fa
0bd027e9fa5ac0d9
dc22ce12ebec2efc
fed904eb2119def3
bd0cbb0e06e4160d
f3e51fc4eee9cef8
030df230f804b82d
e3e6dceb07e30f13
d5fb1001fbef460d
11e0f20c17f225f5
22f6e93eb6ff4138
00fd0eea16eac0ea
dd1fe70b02170afc
e524013e2017220a
2f410b00ed0ae605
f2c8081128e4c6d0
0819c928d3c4fefe
f4e91c001ff705d0
dc22ce12ebec2efc
fed904eb2119def3
bd0cbb0e06e4160d
f3e51fc4eee9cef8
2123dd19ea00ee2d
1adc1e03d1f309f0
10ed1353df063ded
f7f1db2e3120eacd
061801360ae00f04
bad315bd44ff0af7
be04e427b212162c
32fefaf203fed3ec
eef5c300eeedfb37
19de20070e1409ec
ff0dbadbe80803fd
0bdb01d4e8f0cde0
0625faf8f3f104e8
09c3dd2829ffe807
1801ea2db8202411
d7ea1dfbeceefd16
2123dd19ea00ee2d
1adc1e03d1f309f0
10ed1353df063ded
f7f1db2e3120eacd
1003e71bcd03dd3b
dcc0f3e81324041f
ed21ec4fb7241efa
08e914e61cf3e7d0
dd0ccb1e2ede0519
1efb47df21030e20
e919f02317f61d32
11e9fc0e08eaf8dc
16133c08ba2f0df0
fbeb26350de207f5
f70ce72ded0c1e42
02d5fa17ec34f1cb
2f11e2fefe124df5
12d701e808ef010d
2e04d419c2e60ff5
030be217251ec7fd
1003e71bcd03dd3b
dcc0f3e81324041f
ed21ec4fb7241efa
08e914e61cf3e7d0
cc27e40ddf00380d
0534f8ef18ef05f1
df03080200ec38c5
e0b8e6f0191b0ef8
210c164d02d922e0
fefd32232012e2d6
0f1c120207131e26
10e605fa2001c8e6
e340df18e0fcfbfb
27fb170b130f2800
f535e819d521223f
dfde09ff20f5fcc4
1e19ea1d17d61123
04e50c9b29d930fb
10f4f8f9cd111a0a
d2f85c0a03d0eefc
cc27e40ddf00380d
0534f8ef18ef05f1
df03080200ec38c5
e0b8e6f0191b0ef8
0c3318ff0b214728
0e120e140115e10d
1c340353c1fe0a0a
09cbfce036ef06ed
0ef528ddb83d2bcd
e1f308f6fbf9e7f7
0f23f60308ff09ff
000747d50fe3dab3
050b170af920e411
0cc00ef024eafc04
f5ed0c14d4c33940
04e42dde281b13f6
09f9ab05d6fefd18
eefb19ecfa2115fe
eb0a07f605ff0e2a
23b739d3fa19e01d
0c3318ff0b214728
0e120e140115e10d
1c340353c1fe0a0a
09cbfce036ef06ed
3a35f3170c0022eb
d8e70de832d8d3c4
e810f629def8d721
10cbe8b62adeead8
f815e6e7f620fd26
f2e6121b0e2ccfec
cad8fd1ed3f6f343
e3e2f513331cf8ef
ed02e408e2f5ffcd
fcebe6e53baee80f
01089d17041e2f06
130107f11010e318
fe3c0020efd01b03
eee526f5f9f306e8
f138f80a26190026
e11807f01935d51b
3a35f3170c0022eb
d8e70de832d8d3c4
e810f629def8d721
10cbe8b62adeead8
ee410010e321330d
f5c73ce82f14e9d9
0e121a0a1a00f71f
2ad32701060ff900
060e0fd4e7470832
01d202ef4106d1df
0725d10ee0d4d702
fbddf0e30bf1dde4
17e8473f08061be6
e1bc10dd12132a08
1a1dc90efd111eee
ecee0fb633e801e6
2512dddedd252e19
0320160a073ceaf5
dcd9d831f11639e7
2118fdf2140df8ed
ee410010e321330d
f5c73ce82f14e9d9
0e121a0a1a00f71f
2ad32701060ff900
d02dee61bb09380c
d9fbe4072ce1fdef
fc1f0b060201fdfd
bfe507fe050bcfe3
1129d2e8ccee191b
f0c8f2e5ded8f81d
1033f71e03d9dc0a
00fc2313ee1bf6d0
07082436b24dfb2c
fd0a11db01fce4de
fbf7e73a03ff24e6
10c32dff2ad4e4d5
e6dacb2807efe8f6
0af91e1e261c0221
1802f507e3ee2909
13d0f10527f6c2ec
d02dee61bb09380c
d9fbe4072ce1fdef
fc1f0b060201fdfd
bfe507fe050bcfe3
f81a31edec0ede31
0ec803d1f3f81633
06e3eaf2fbf41830
030b0bcd0dedcf16
0714192cbdff152f
dff024cf39d711d1
d930d700f804213f
21c412f21418f4d4
380de6f9f81c10e9
c6054800f50eea14
0727ff08fbf356f8
210615fe0f21320b
1d350213f4f95cf5
dbd3fde220fafd14
e8f9f309d91501f8
0bf8ffd233e2d5c4
f81a31edec0ede31
0ec803d1f3f81633
06e3eaf2fbf41830
030b0bcd0dedcf16
fa42ded7ed1e1415
db1206f509fc053e
d50bdf3dd812e8f2
f52ce5061508ecee
2bfef8eb172b1d32
defbfadf3d08d6f9
002ae40720fb3cfe
27f41ec527fbe31e
df1a170ff9220810
11f6f5bde6fabdf8
2930fc1bdffb23f4
fc0a1a1035ef0ad6
00401cfae1e6ef07
f4b428151adad9e2
1a270034dbed0048
f8003cbd1e2e08e9
fa42ded7ed1e1415
db1206f509fc053e
d50bdf3dd812e8f2
f52ce5061508ecee
b712ff17e32138e6
e43311f71ac5e924
00fffe19f9083f1c
01e70be3dc060bb8
f51fe005cceef1f5
e3ca27ff2cf6dcdc
1e11d435e9141cee
f0bee9f969edeec2
e502121f11ff240c
eed80ed6edf5f8d3
1a131111b9faceff
faca18d4dd0cceb8
2c10001ce1e627f4
e1030d3320fceb1e
031e0df8ef05faea
1ffa28ddfa0c0706
b712ff17e32138e6
e43311f71ac5e924
00fffe19f9083f1c
01e70be3dc060bb8
f2250a23c7f4f535
f4f601a616fcea18
1c1ef2f3ee05fc26
eae30fda1109e8e3
2e141306c2eb3ee7
0bf40ccdf6faf7d9
db10db132534e934
eccddae9101edfd4
e905eef1db3831e1
1ede3ce23512e828
1a17ff0bd21421db
f8ce14f2bbe5d80e
0f1fdefffd39e8e8
12f0030c2422c30e
09ffe419e2fbf34e
d32cef072702f1de
f2250a23c7f4f535
f4f601a616fcea18
1c1ef2f3ee05fc26
eae30fda1109e8e3
131efd40d82426e2
030df9f000e4f5f1
2b0f1c2413004b20
07da0dfc1ee40ac8
230a094ee5f52e15
e3df110c3920ea15
f51b02f2a6e42903
1cf215e02516fcc5
cf0cfdf7d51dded0
c2e835e208ebddf6
1225ec291c191bf3
e82a49f52ddd0301
f72a16fcedd8e302
dbb8fffbdbfc06c4
07f1fc0b0d2a2702
3ddf0bf4120ad4fd
131efd40d82426e2
030df9f000e4f5f1
2b0f1c2413004b20
07da0dfc1ee40ac8
0dfe05040809f702
13cf0bff2013f935
2d21ab03ef072829
d9f912cd0be30b22
e80f0624c4ef3a0c
e3f13bf8270be9db
4a1a25160b232131
0de21b091ff2bf1a
04fb3315ef16310e
0bd7fdabb7ead2e1
00f62514e7fa0d12
e6e415d71b010208
ed04c701f0e9ea06
2fc03eeefd0a00ec
0ef31011d81f1305
fbe1d10d5cde04e8
0dfe05040809f702
13cf0bff2013f935
2d21ab03ef072829
d9f912cd0be30b22
3038df00df40fa1e
1de8010125efcf0d
150d0632cf191e15
fec832f630e41013
2203f6fb121b24f7
e9fbfae332f0f1cf
f83d1a02effd0e0b
f3e9f7d51e0cffec
e5d2eef20920f6fe
e9dbfbd9f650e131
3f0ee9261bcd4403
ed03ffd910e4bc06
24e3d009d2f8eb2d
2dfc1be60fbdebe2
fdfe3a14f5ff1416
2da021e81718f701
3038df00df40fa1e
1de8010125efcf0d
150d0632cf191e15
fec832f630e41013
30dd0b0d28e503ef
fafcebf74012d5f1
48e0ce26f01112f9
1bc418f3ff0ddf27
0d1911f5b8ea0100
e3ebd0ee3001cdf0
fa38cf12f9270f52
e7e22ae71fe3c608
eb3bff05d00af90d
1bd210d31ecdf01b
0cf4fbec2df30a0f
11e5fecf12fdf41b
fafaf923bb2014ca
11d828e0e8f0deeb
fef4f600e520143d
cbdde8d7f4fe0eb3
30dd0b0d28e503ef
fafcebf74012d5f1
48e0ce26f01112f9
1bc418f3ff0ddf27
1529f52495ea0f2b
110d060dea04e908
20dbed19d0172bc2
ffeff9b407f002be
f935270b08251aca
10d3f5ec0deae93a
01190336f1e8f41b
de2205f0f42bbfd7
3b19d607e6fff915
d8f510fde0eaf204
db1119180c35fa2d
fdec03e3e418e3f6
081ae4ffd026491c
edb50ffd3d120706
fb01e704b1271a07
f9e21ce80de3f3f2
1529f52495ea0f2b
110d060dea04e908
20dbed19d0172bc2
ffeff9b407f002be
0005f5fce8024105
cff72e0316e622e9
0b332c1d0ed9ff05
0a0d1de51c150601
fcf81f2cf837fd07
02f613e31c09d7fa
bc05f331c70933f3
dd08d9bbeadce825
3c330cf3cf161042
191716101f09c8d1
f00f00f2023f0227
fc0b20ec04dcd60c
5435de080af40c0e
c8e81dcd17e0f816
e55bfa16dde93903
facff4e92310091b
0005f5fce8024105
cff72e0316e622e9
0b332c1d0ed9ff05
0a0d1de51c150601
f8fd19d2172ff1fc
d9f5ee25e9f2e8f2
ead9d91efa0b0dfb
25e4081506e2f3c4
0d29092b0523271b
1bfe21cc1c11dd05
cb140056ec2503e1
cff019e92c09f0e1
3bd4f903efeef80f
bcca08db00ebe910
0803e2ffe5081e00
f695ddca13ee0311
faf3f41adcda1423
bef3e6f211e7faff
09230815bafe4f0a
05c234da3802d116
f8fd19d2172ff1fc
d9f5ee25e9f2e8f2
ead9d91efa0b0dfb
25e4081506e2f3c4
050607f9ea020529
f6c8fbe3512025ea
0b15fe1af3ef39ce
0ebc0fdd1ffdf4b1
2317f9ecfb122829
0f2e1a07f6de0be6
381c045efce412f3
d3f5ecd9edba0bd4
0928261cf62e33e7
09fcf9f431f0b014
e2181a09f61919ce
d9fc18e202f7f105
171ec10de7e80ee3
151515ea5ce1d5ea
132cd4121314ee0b
f704f2fef603d50c
050607f9ea020529
f6c8fbe3512025ea
0b15fe1af3ef39ce
0ebc0fdd1ffdf4b1
06ffdc0f061201d5
eb012a172011bb04
280ae33ee0cf0034
07bfc4dc1507eee9
cf1c08ebf7f74b20
0ad4f4d3edd70416
20fc191eec0607b9
cbd707e330cae8dc
04083611e718f20c
03e7e5d102eafbf4
4223000bdff2e100
24f7231902f5cffc
0303d347c6121312
251710f4f8e6ae0d
3b11f2eaf019f70b
dae624d714e3dde6
06ffdc0f061201d5
eb012a172011bb04
280ae33ee0cf0034
07bfc4dc1507eee9
ee0eeef1e51e200c
d10a11ea2cdcbf06
330b0a2ac1ed0d00
ff1508f2e9ff02ed
1308ebf3d221121a
c0f506e10506b823
011efc2b0827fd00
fef52fd3390a2fe1
4c09f60feb0244f7
fa06f1cf0df70b00
2d1bf31add5c4a0f
32fbd50102e2e2fa
2552002ef70516ff
f2c4e6e3e4102101
b91d1914f3d7380c
26ee2519fefd1a04
ee0eeef1e51e200c
d10a11ea2cdcbf06
330b0a2ac1ed0d00
ff1508f2e9ff02ed
0b0ffb1d220f04ec
170118293ef2d8cd
cbfa3119fa092208
0ffb00ec10dbcec2
04fc0c1ece1ffc07
09ea19e8c606ebf3
1a20be46cc060ac9
f5cc10c71028f3e8
490d26040e14223a
ce100eea46e8e106
024f0924f2112205
e8f51a0d001800fc
340be40de8340ff9
0b05e0fe54cef10b
21400c1b0c10f5db
ebfe04e5fa1ad32a
0b0ffb1d220f04ec
170118293ef2d8cd
cbfa3119fa092208
0ffb00ec10dbcec2
10301423bff30828
1ef03dbe0e1008fa
11190f111d192800
d402edbd0cd3f207
31e04aeee8060df8
05e20bdef3e909f0
3e12de4c12fc0dd3
e0fc12e664f8c6cf
0a49f1fee0f42c0d
07140fe823ebe10a
e01f03f9e01ffc24
fb0ffcdb20ddbbea
0417cbce1a0a281c
02e6f70c39daf226
1b0deffd0d0a0dd5
f3e4dcd7da010411
10301423bff30828
1ef03dbe0e1008fa
11190f111d192800
d402edbd0cd3f207
20fa0e1addf4f60e
ffd41fc1e92ad308
0f07d0dff5f80ee7
def110dbf4da14e2
fdce232de8e739fe
0ff523f91ef7bde0
f1fe1e24dc1b021a
cdea34d3f5f0ebf6
f54ae80fcd1df61b
d20f05fc19e3c6e5
47550fe7f61e05f0
dbdbeadf59ebf740
ccfff919eb2611de
13fbe5bff0ea05e7
091027de00152215
e2eeffe8f5eecd1e
20fa0e1addf4f60e
ffd41fc1e92ad308
0f07d0dff5f80ee7
def110dbf4da14e2
081b0cea01151dfc
40d806e20bce0817
19f01d4206f7f90b
9fe213e6e804edf2
e0f71848b6f7fb14
d1d0e8d301d9ccf6
c5e6f20edaff2a10
f201340b4e33a8fc
0bfcfc0306f7f3e9
dfdbfeff04030ee4
12eadaeddf2212f8
ee0613f40fdbf02a
0d320b37fa1a2ded
e8cffae11bbed0cd
0b3b1b030efd000f
ca0306e312dde71a
081b0cea01151dfc
40d806e20bce0817
19f01d4206f7f90b
9fe213e6e804edf2
211ef21800092dd5
e00ae416f708fd1f
3811161029f5600c
f9e91deed109edef
ce0df134c3dd272e
bed5fdfc350303d7
e5180930d62d1ff1
0efaf10841ffcde4
21ffed5af725f2ef
fadaf7eed2e1eeea
1120d814ef18240a
f8f3daef22bedf07
061df625ca27f0f2
d1eaf6fbce19f91e
f2e9fefcd905081d
ec0a12ec41c11323
211ef21800092dd5
e00ae416f708fd1f
3811161029f5600c
f9e91deed109edef
34173809083a490e
060acbeb2dc22008
1df72217190fcc12
edd41ef73007d51d
1e011543df183c02
0ff516cff9e0ee03
1919f827d84911f8
d5ed31cfd3d9b215
05f50a0c15240c0f
d1ed0d1710fa2914
f83ffe0a03c83228
edd9e9e414fdd700
e4fbf0fdc6191c1e
dff207db0531081d
0de6db0bd002260a
17d51003241cf508
34173809083a490e
060acbeb2dc22008
1df72217190fcc12
edd41ef73007d51d
db01e107fe371d1d
ad22e0ecfdffe2e2
0d3e0e3424060ceb
a1e71ce625ecf547
450ffa11c52f22f8
f139f6de0a13db02
0e260904d12af915
dbfdd8f51ad5dbfe
0023dc191fc8f21c
1bf6f6ea11e5c7f7
2f0d162cf1132dcb
1a0b17d018fcc9fa
e92cd925ec260609
26e615f90a0408eb
ed1b0bef14e203f8
d9ddd60136cef7ff
db01e107fe371d1d
ad22e0ecfdffe2e2
0d3e0e3424060ceb
a1e71ce625ecf547
2d3103ddf63a2bf8
21dce1b914f0c7f1
fc04d7ecf2e115ea
cdc70bff3fcf340a
1712d318e50b46f3
d4dbffb51dbfe704
141ad9271f082414
0cf0ffe5f730e802
1f1d243829272023
fbf3e9f01af0e5f3
dd0bfbfed9f702eb
071bf6e715d8100c
1ef0011f1e101be8
ce2a281d1d26d9c5
0ef72411fa1bf8da
e7eac9da34e3f804
2d3103ddf63a2bf8
21dce1b914f0c7f1
fc04d7ecf2e115ea
cdc70bff3fcf340a
ec02074fd31b2405
2ae70a0cf1debca8
0518e4cc13fe0c03
fcf3f70d1dfbe8e4
f70e1530fa0714f9
befbfdf2f5ded05a
06204e09da1a0219
d9f01ff91617f718
2900f444eb030723
d10b2cd519d51ff5
2a100a34ecfc1fe9
fa020011f0f5c831
3aff1f1dcd1916f7
dbf00fe603d6c4f6
ca1be630fa31eadc
e2d6e0fb0d1807f7
ec02074fd31b2405
2ae70a0cf1debca8
0518e4cc13fe0c03
fcf3f70d1dfbe8e4
34f92214e708ea11
ebfc04d023d40005
e252f1f2ff0528ee
e4f0fbe4ec0ee214
09e6152f2911f2d3
2b2cdee60ec5e331
58fee5f0003701fe
17e9f0032b0e1d04
35140b2cf82d2a2a
0aee23ff0f28cfe3
f3fbfe2b0b1e2d1a
e9dde4f11402e0e8
1ce007f2d7394f06
ece92edc0ef4ddf3
3d3ff439bd1ffad4
04d5ecf0fc21eb05
34f92214e708ea11
ebfc04d023d40005
e252f1f2ff0528ee
e4f0fbe4ec0ee214
1a33ff31eb0d2af8
fe1103b2f5bee811
f927e2f00e1df904
d1ebc60158d6ee1c
34fa1401db122019
1903f7d71314e8e5
f1010f26ebfd23d5
edbff2041bef0dd3
1914c605e7daf2e3
1f0e0e37d71bf2ed
ebe617d8dec7fa09
05051102d20c0f05
e4e113dd13f7d42a
e21b2726ec2a2d15
e0fd091252ece3fb
eaeeffe6bc2c3515
e1de07c513ea28ee
032df03018170bc6
bfc3edf227dfe923
19f6172516050623
e4fbd1fc0b10dd0e
0602e0070401230c
a2ca26dcf31acaeb
edbff2041bef0dd3
1914c605e7daf2e3
1f0e0e37d71bf2ed
ebe617d8dec7fa09
203ae20eef07120d
e903f81b0e0ae0f5
0fddf91ae53af4f9
fd02ffe8fafaea03
32dc65e7ec1b5df5
c7b8ecf1e40da123
0908dd33e92f34fe
e1e3e6de1914fdf4
05c3f625fcedd9db
ece1f1e5fffd080c
001f131fdc101d24
05f11df1f2f80824
23111c5dd4190a13
110f191cfdcdd41b
ec35ecfbe63d1a0e
d9e9fbd201e01b01
203ae20eef07120d
e903f81b0e0ae0f5
0fddf91ae53af4f9
fd02ffe8fafaea03
2c18fcfcfcf5ec0a
fa0a13e212acd7c8
382bef2bf4fcd1d1
0ff1fdf3e1e3eef0
3b170e08fc1020cd
c8f1d7e8f3ecead8
cf2ef321e4fb2600
17fceccb1df0c8dd
193eee290920f909
13f9f706f207ea19
f4e5100d032818cc
ed26e4e82407e8f8
36cf0d1307dc121a
d0e7e9273507d20a
ea17f418b83428dd
c7f509cefcb8ed38
2c18fcfcfcf5ec0a
fa0a13e212acd7c8
382bef2bf4fcd1d1
0ff1fdf3e1e3eef0
18df0e0f044c4eed
e91a23e6dbee0505
12291024d5082df4
91fbfbf032bdf8bc
ef1af311dd10f418
0fe4e41405d10607
de083229342f11f4
eee903eee4f1d3fc
2fff0e10f6f2f6f3
19ce03f0212a1103
3e0d182f02112d15
e303f5f11f100824
17f60e1bda2f2fcd
02c708380d11ccf7
06f00c3eff050a03
ebf827d01ff1dc39
18df0e0f044c4eed
e91a23e6dbee0505
12291024d5082df4
91fbfbf032bdf8bc
15f904570d2f11dc
defd0007f203ec1c
dc07f9efeb2011f4
d8fb0ddbfa0f0910
0ef50ded2d4ee700
e6dfe3fb20d8da0f
50153d04f92919df
eb26e3ecfdf6dcf2
1c01203b19f1020d
31c5eaee2118ee05
34300123fb0435f5
26f6270e23e6f212
37e1efeee2260019
bef9f0c036fecfb9
f522e956f61235ce
0bef0e1327f0f4fb
15f904570d2f11dc
defd0007f203ec1c
dc07f9efeb2011f4
d8fb0ddbfa0f0910
2fdf0d200d2bf8fd
e02019cf11f8e136
172fbc05da250311
d90b10d41ce1f1ec
19f2193df824f80a
f5c8e4ce26130211
fae3e8ecd81508ed
f1d3d715f3d1f112
d924daea34212ee9
cd1aebe522ccf205
0e244728d616020e
f7efd80c1f1d1307
0f10031d191b442e
f3f4e7bfdd28b518
470ffdfc012b0aec
14f2f4050b0ebb14
2fdf0d200d2bf8fd
e02019cf11f8e136
172fbc05da250311
d90b10d41ce1f1ec
0af73beee0362fdd
eae80cde13f21515
2506ea2806dceaf3
c7f6f2c92216faed
07f801160c17e521
03ced4d8f91af3f1
27ecd31eda5f35f0
d7e2f401d3c9c607
eb1ff912f01a36ec
e1e0e9d50e0bcfec
0cf1dce4f7f105e1
100f2def0de2c704
ecf922e5f6212a0a
90f3d1d50af7013d
0c3a2109ec31050d
1125f2dafde60413
0af73beee0362fdd
eae80cde13f21515
2506ea2806dceaf3
c7f6f2c92216faed
cfd90d3ceae5e511
d90c07e413aad206
19f4f40a0e092205
f3e8f3f0f8f906ff
0b162407fc000207
c5d436f92acfede1
dff1f90dfa1ac000
09e7ebe5fa02e02c
f3db16fa28f10cf3
28fd0fc22600c808
2f3cfa12d4101bf4
eaedf7fff0e80e17
571e1af7290b2f07
c403efc226e0ea2b
38022c29042346cb
e0ebe91a2fc8c9f9
cfd90d3ceae5e511
d90c07e413aad206
19f4f40a0e092205
f3e8f3f0f8f906ff
140b0b2e051adc09
cb11d0df0804e119
e8f5cd0e0a3414e4
01ebfa0b2bbff61a
4ce62638e82239f7
180d1fe20507e9bd
240d0423f9174208
07c4c11c11040122
2c1fe52eece826d8
ea1c121636eaed45
1d184c20edf621e7
d2caf41f12dee9f4
14020d3d0f0a21e0
020d1c19e2c7fd07
0afbfbfc2216fd1b
f2ebeab601f009da
140b0b2e051adc09
cb11d0df0804e119
e8f5cd0e0a3414e4
01ebfa0b2bbff61a
d7b8ffd213271e31
d6c4eac6fa00070b
4fd60827f3173f14
f30310d518efeafe
283a12091e0329ff
cbfc02e913f91021
fc251009e03822c4
04ff0003ecd8ddf4
3e2214ff100b0bea
ddb1fae633d0de14
f9c9181bbe1e0fe6
e000cbbbfbe01724
eefe162f1c0006dc
ecf8e8eec8e6f40d
fcf9f7f6dafc1e20
eff22c04320df101
d7b8ffd213271e31
d6c4eac6fa00070b
4fd60827f3173f14
f30310d518efeafe
230bfdffda41452a
e4ff19db5ef1d014
06fc1a32f80203f7
f415daf5f501da01
02fc0a1ef017eebe
dfcc1012f217ee13
eb16dc2cfd0027f8
0f06f3c8f2f108fd
f5102e19ee0d21c6
a4f0cefe02e00dd1
242313090e0f27e2
c2efb406d9dbf1ea
0cf4d722f606f6ea
0cf339fcf3b3ebec
2f0f02f2e53efac8
f42fcfdbfa14e2fc
230bfdffda41452a
e4ff19db5ef1d014
06fc1a32f80203f7
f415daf5f501da01
2df53229070ce9d8
04d005f30a00fa0f
0ce9fe1413e21202
ecdafefc04cef907
1308f2020320fe0b
f13c0ce208e2fcec
00db2d03be303803
a509cf0112d4bf0a
ffeb24fb1c2d17f3
fede00e80607e931
15653913d9014422
f5f3f9b408d01b25
16ff0ed2f2f4fbea
c6f709cbdaebe858
0fece205f30c28fd
04e61cc602e5efcb
2df53229070ce9d8
04d005f30a00fa0f
0ce9fe1413e21202
ecdafefc04cef907
15dff211e8f5f913
e1fd1cd9f202de30
15e62809203e1804
14e505e313da08fd
0df1371347190eef
1ec4dd03ebdbe526
1520f7d3de2e4007
dc11ead918f8f63c
1c110f1009fc3017
e6f0d00f14eeb0fa
593adf3cf207dc05
e31c0ed808d1f71a
f9e31946de2106e5
ea001eda26c3df16
1b0638e102e72821
f0f5f9f8140e311f
15dff211e8f5f913
e1fd1cd9f202de30
15e62809203e1804
14e505e313da08fd
38112c0603011110
f7ed140d3d0adfef
f11e1e08e4f200f5
e70c0cfbff0006e0
0deae6e7132909d9
cd1c02ace1a0ddf4
faf41bf3271cfa29
99f603effee9e0dd
f92f0908efe542ba
f544f8f017cfee04
34f62a0bfb1c14d9
09c6f7df16f1fa27
242501ef250ffddf
f40acbd00df7e63d
f1ef2032dc3c06fc
f4db0cbe03f2e21f
38112c0603011110
f7ed140d3d0adfef
f11e1e08e4f200f5
e70c0cfbff0006e0
1aed3ce2cd072b2b
d1fbf4e61ff910f7
0c30ed2ce51814e7
ee1ee6fc09cde3f5
100ced0e20b21c0f
f30bdbc728f4fb1c
253dfe37f8102404
131de609e613be22
fffa25eb163a14d1
f3f0d9fb20f5da15
601304f814e504f5
eaeefce40dd2f417
15fbf91eff31e2f0
fee41fdddfb52717
48f307061d5233fa
2e1df3d610f2f422
1aed3ce2cd072b2b
d1fbf4e61ff910f7
0c30ed2ce51814e7
ee1ee6fc09cde3f5
fd2206530e1116cc
d20114223cf4f50a
641c000fff0ef21e
01e807f7e0b6df08
dbfe2717fbfc2dce
02dde80725c1d72d
0fe84719e3260cfb
feeb2cdf35dffcff
efeb0d04f734091c
e215fa06cbdbf20a
64eaf11d20f42ddb
2a00cbebe9d2ea01
3500360b16e21009
d315f8dbf0110f08
2431fe2ada0701ec
fc18f90e1100e611
fd2206530e1116cc
d20114223cf4f50a
641c000fff0ef21e
01e807f7e0b6df08
32fe0c3ed92e35ce
12f0cfd70204bded
151a0c10e6306005
e3ecf62413e41212
2fe9f8fb2721f1fb
e4f5291605f9090b
01270215ed2a19f9
d6d516e730fc480d
101e14fec6ef39ee
fe4cf3f1f0ba062b
080e271e0f102a37
f100e2c6d705fd26
19e3fd06111c2ae0
defbe7c20dd8dff8
fce01b0430e1ffe5
e0fcdc0af8e51f1c
32fe0c3ed92e35ce
12f0cfd70204bded
151a0c10e6306005
e3ecf62413e41212
1c010f041f4a0e08
19f0e50a071bd30b
2a0d2008f0172944
d6d6feebccee0101
fcf909d5f90316cb
070b08c9f9f4cf07
2e350ddae01928df
d317e6c8efcff9fa
d3b3300c1c2310de
e40cfdd836f40e18
2af2010621dd03f4
bc2b11c225e6ed00
3414d806c025fb04
02f5e7de16acf81d
051d2c090804ffca
f0dbe3dae707ee27
1c010f041f4a0e08
19f0e50a071bd30b
2a0d2008f0172944
d6d6feebccee0101
110e1309002cf7f7
dd1102e906fa17e2
1138de07290ee0ff
df1be4f618ea14d9
2ce0060c0f012ad0
fbe1ec13e0c4c825
2c2cfe58f32efdf7
0dfba70112e70c32
32081e1cd9565130
cefce7e8001cdd10
12e8ec2c0021fe0e
0df520f211c8bf16
22ee12fffa3f22d9
0bfcc803f1370420
1ce30211f0dc12bf
0205f2fdf304e115
110e1309002cf7f7
dd1102e906fa17e2
1138de07290ee0ff
df1be4f618ea14d9
1afe0af0f40025fc
1214eff91d14ec1a
080416fde93909f3
110de108e6d80916
36f4ec2e020507ca
e9e503e9f2dc26d3
18f121c8e4f328d2
b310f92e05f9e32e
ec09fd1f030223fc
00f908abedf2fc32
36d9da31011b42f3
e107f2efffd8e41a
1b2e3d0917122d1d
eefb40cde3c41d0a
233c5d18f21c0828
f312b5de17de051b
1afe0af0f40025fc
1214eff91d14ec1a
080416fde93909f3
110de108e6d80916
41fb1438b23c2ddc
db39dfc002ca2007
3e01ff1af20023c3
0b0ce9f2ebdad82a
1c04fd0b08340fe7
2fd312d8f9d1b2eb
fd1d14f508f40ff7
de19eafeefdee42c
57c518fdf9f40605
31d9b8cb0300e6e0
1af501cf0efbe9e1
e2e90de8ebe60106
f7f3fc221f11e5e9
e71d08102413f8ff
2612120efa180c16
eac5d011f2e1f11d
41fb1438b23c2ddc
db39dfc002ca2007
3e01ff1af20023c3
0b0ce9f2ebdad82a
140c3de72132e608
c52df2b3cce1ee20
2de00502fd360a12
0e05140ede37f6fa
15421a33020a2bf1
fc14befb19e5d607
06d8e31bfa0c1be6
eaeefce6e8c2cdff
4413fb0ee21df1fb
c7e22ceb3ebdaff2
0412080d01f4dff3
d8f2c304eee3d026
f91225120c22e4d2
fe0ee7f20319ff25
0bc11111f8f7e2da
03ebf10924e1df1e
140c3de72132e608
c52df2b3cce1ee20
2de00502fd360a12
0e05140ede37f6fa
19181023fdc704f1
d7deef04f4f8df05
1afe120df9243fc8
f316f0e403bf1a27
10fd2611b6190fef
32d1e60ae701de00
de08e60e004913f7
04e62ee72e0b0bf2
23f125f6393937d2
c1fac10900ef070b
17e34405c13422f7
dbebeccdc9f2edf9
49e6e32cf70a01d0
e425d5f0def2ecf0
00d100fb17e702f5
d5fe0ff1f3c61d13
19181023fdc704f1
d7deef04f4f8df05
1afe120df9243fc8
f316f0e403bf1a27
16fe213ce142260f
9a09e10ed8f5fd10
20ec21e7e83824de
f31ee81f2c1ceffa
01283504f20ee3e9
00fdfdeddd0302fb
32e3fa0b24052606
f8e11d14f6f6eee0
1d0409f80552f7e9
f1f206cdf9f42e4a
2407ff6aed1f32e9
e810c703edfc252e
16eb0126e1134df3
0604d8d2f0c60a22
e7080b070eeff8db
f601fe16faf4adfb
16fe213ce142260f
9a09e10ed8f5fd10
20ec21e7e83824de
f31ee81f2c1ceffa
f21c04ddd7350cdc
caf8e110d912b42a
372aefdaea1a2e16
10f9c0daf4fd2b05
29f7fddfe40c1fce
050f10dc1de813f1
f1fd02f7092bfaf1
0c12fbfde1cadbf9
37e4301c1518c0da
d310ef00ee10e3f0
1fee0c34c52e38f6
b8080ad3e7dcf22d
4f0d1329faffd7de
0b06adedddf5dcfe
edfb123e16121afa
0606feeefaeeeb28
f21c04ddd7350cdc
caf8e110d912b42a
372aefdaea1a2e16
10f9c0daf4fd2b05
2811f71302fa0f02
cbb0e5f7f607f3f6
40e9eff7e70617ec
e324c1efd8ca16fb
08db0300d12e0de6
de06e3fa3bee2311
f6063af7070c5b17
e82cf6eefc0c1003
320836f81327d2c2
ddf3f7a0f59ef30a
e7ecf321481b20cf
f80eee0409e6112a
1407fb16f7f528d8
ee07dff0ee01faec
e5ef0f11d41135ed
f3e50815cae6d727
2811f71302fa0f02
cbb0e5f7f607f3f6
40e9eff7e70617ec
e324c1efd8ca16fb
1dd3e53625e212c4
f30408dbe8d2e3d4
35e14505040f120e
da00ecf70bd20c0e
ef121afd2b1d3fe8
d3e90ce3cd27e60a
1bc71512fb15e7ec
f82502fa12d91f25
182d2aeddaf23cd2
e9d0c4dff7ca020e
19341104e60307d2
d2fbd7ffcfdafe16
fe0914e7ca3a1801
0901d3cfe0d22728
1aedd3ede30d0f1f
003ffaf10cfcd61d
1dd3e53625e212c4
f30408dbe8d2e3d4
35e14505040f120e
da00ecf70bd20c0e
080021fcfa141efb
e70100cb27eded21
37b61ffeecfae7d9
0cf6cceff9beef42
fd1227101511020a
f604d3d2f5df1432
0ace1e600a190a07
eb1103320c0115e8
20101af0514c33fa
c8f1edcef9f30b21
f0210f11df2836f8
c9c8f7f506f0d119
45d81320081d1dc5
17f81f1a0e11e60b
1abdfbf313fcf7fa
f0e00129e3fd0deb
080021fcfa141efb
e70100cb27eded21
37b61ffeecfae7d9
0cf6cceff9beef42
fe1a282b2b26d1f3
fb14141f2bdee019
18f519371d1d18c5
1b0eeff6c506bf05
39ebf7364246f5cf
e410dfdc21f5f644
38d025fdfd1a241f
e2f5f5f32ce7da0f
f2292613f118ead0
e6f2cef0f0bafc35
04fbe52bfd21ed1c
c827dcdff003090f
1d0628daeff7ffd8
f5ff092e1d17f2ce
0ae710fc270f301b
dde6fc170507f01e
fe1a282b2b26d1f3
fb14141f2bdee019
18f519371d1d18c5
1b0eeff6c506bf05
f00d1f28122b20f9
be25ea18f4d9d113
190106e5030f0afc
dafbffdf04ed0e0a
1ff5ffe50a26cbba
dae8dee1ede802f6
020118feecac191b
0f1cdcf20a0ee531
0aca10fb222809fe
d81ac2e6cff5f455
d0e9f906001b0f18
e613e3f111ea0d55
24e72528f91945ee
fcd9000b13f5ff03
461bf51dd01be127
f0e2f5e0c0b1dc23
f00d1f28122b20f9
be25ea18f4d9d113
190106e5030f0afc
dafbffdf04ed0e0a
2c232003041523c0
fdeee407f8cecf18
0210200afd46ddec
e319f4ecf819ed10
11ecf7070e560adf
162bc0f6e0d40414
fcc90021feee3fd1
fd1bcdf8fbe5d909
f61f31ea02ddf62d
d60009f5e0c605f7
09331150372011fa
033e05e0fb06f444
5c2de9dfe3fcebdd
c622edee09e60e0c
3a0b31030509150d
fe220d0c230d1007
2c232003041523c0
fdeee407f8cecf18
0210200afd46ddec
e319f4ecf819ed10
12f52ef7e4fd2de5
e3fae5fb0d14f10b
0db9ca19ed17dfef
fffe25c1eb02ce48
1fc109080c2005eb
f2030fcf11ce00f6
1ff64912eb0848c7
0cd5dd0cbeddf80d
12d000c0fd3813fb
ce1ddad7e40517f3
3524142ad61c08e4
ce0be1dcefe81e05
072f3ee515f1e1eb
04f8d928e6f8e0fa
0f10151dff1d12e6
fb0ffd0dc8b90219
12f52ef7e4fd2de5
e3fae5fb0d14f10b
0db9ca19ed17dfef
fffe25c1eb02ce48
0333131325e6eaef
caf4bae603c0072a
37032cefe534eeee
cd1dfa0bc0fada56
f61704f8f24e0cbf
ffce0ce120d9fe0c
33fefc211cb72af5
f239df04fddee2da
28c6fdf800150a0c
d0f7d9f0efe605ff
03f807f620fb0ae2
1200e7e1faf0ed03
08bef9cc3a0de2fb
0712fee328e2ed24
07013e24faf7f50a
f017f1e00acec927
0333131325e6eaef
caf4bae603c0072a
37032cefe534eeee
cd1dfa0bc0fada56
0e0917ef55e1f2c9
fb11f3fbf0c4d90a
1a361f2920001cf1
08dcebed340a034e
1c092ccf041c15f4
d60900042bbd100e
faf21132f6f50d00
17eb0cf2e3f71129
22f3230118170cf7
e047e2fc0aedf007
23c936110de71ffd
aef541f9efe2e50a
0dbc082d1b2e0e00
cf02040b0edef707
d5f9fc02f42911dd
e2068bf6efe02b0a
0e0917ef55e1f2c9
fb11f3fbf0c4d90a
1a361f2920001cf1
08dcebed340a034e
32013908f0f9e6e1
f0390eee0fe8ed0b
e9f50d1deffdf9b7
e41ac7ed02040434
f4f9fd50361d36ff
11d60c0cf3f7f512
ebd42713f11bfffa
0eeccf1810c5e1e1
29f5252034ea0cce
80021c0ebcd1100e
18f6ff23ec23f6f7
d40ddce9f8c40ef7
2b020ed308ed120f
f9f8ceedfeced419
fef8e9d908ef2cc8
ef0fd816edd71f15
32013908f0f9e6e1
f0390eee0fe8ed0b
e9f50d1deffdf9b7
e41ac7ed02040434
221a36de4528f1e4
f4f2f10f09caf432
07f6ed12ffdf3405
1d00efe51ddf00f2
1800f51136fc0ce4
2236c1b90cdfe531
1fcd26fb17e624fd
d7e7f8fff0f6c50e
040d33efeaddc706
bd09171ffff4ddfd
400421f6f606ebf8
ea25dabcf5d61a36
10fe211b0744e0d6
edf1d518e5d7fd1b
e4cfc7f2f71907e8
ca17e1dbe7dae90f
221a36de4528f1e4
f4f2f10f09caf432
07f6ed12ffdf3405
1d00efe51ddf00f2
67143bf01d291fe5
1600fb02f102f100
05d6f53ae8dbef16
ebeb02e521220b1f
14e132130b1b20fd
0bf7fef9f403f84a
e7d0e6011726fff8
e2f4cfeaf4d32529
22293e31240c1cf1
e3dfe9fd06cc161b
15df2fe63b0520f0
e0f9f90ffde6b21c
ded310c8162cf7f1
c915f811e1d40dd7
08bc122ae7270cb2
dd05f5f611ff1710
67143bf01d291fe5
1600fb02f102f100
05d6f53ae8dbef16
ebeb02e521220b1f
04e724172a1e0811
03c63eeeeae421fe
10ef270fff00fde6
0511c7edec23eafe
ea301a470506060b
f63af8fadecbe82f
35f655e22604e2d6
f4240004f9e7dd3a
11dd1a22f2fb1fcd
020109f40809f2f5
1cec03060b192516
e80dfd1308e5d61d
06e513c2f211ebc7
d5e201d613ff121a
3fce39e01e0e0317
cdf2df03f18d1648
04e724172a1e0811
03c63eeeeae421fe
10ef270fff00fde6
0511c7edec23eafe
2603f60df52c1dcc
d70a1c0501fe141e
22c528e603150bc6
e516e0e902dbf614
19312941211cf7f0
0446e5f4f104eb02
0df826bbd902fefa
de20e607edfef61b
f3eafa1bfad71bcd
1404dce2f40f2103
24cc1eff11f7f5c0
dfcf272cd0cdf616
bd0117fa271dee0a
b9daf9eed8c8e1d8
17f53f38f739f5ca
ec13d4fef6e0d7e0
2603f60df52c1dcc
d70a1c0501fe141e
22c528e603150bc6
e516e0e902dbf614
e6fd3c2adc3f1d0e
f9020a1afe06b51d
14150df22a3ed4fd
d9ebfbfd13fe0d0f
1dfe1505013a08df
ddf1dff9defd0dd6
3dc318fe3205f1e7
f7190f0ef0f94041
10fb4a33211105ec
e230fdefcad7f71d
f7041dffe52421b9
f201fd10222ef11f
15ea21fe00ee47ce
e83e0c2edbde08fb
10260a2b0beadde0
012ccbe3f6cee8f1
e6fd3c2adc3f1d0e
f9020a1afe06b51d
14150df22a3ed4fd
d9ebfbfd13fe0d0f
15f41317fdde1a16
baf3bf16dae90207
e201271b2225ffb5
e1fbbf0de2fff333
f31422f904ec1d05
e71e04dcf918e10e
18cc32f6000fb210
0203fbffe7bae00f
f0dff6c1fc2139d2
f759fafdc8da021d
1e0531df003bffb8
ec0a0ed3f7fe1b1a
180e0afdfc0b0912
d1fad4be13a90b20
1d0bfdee13e1f9df
f51f1adf07f402f6
15f41317fdde1a16
baf3bf16dae90207
e201271b2225ffb5
e1fbbf0de2fff333
3329310a1aff2ecf
ca0637dd10f2f510
1e0b1dfb0a031c0c
ff2af8dbd7f9fe2c
fe1932e1fd3305db
19e8f9e9fcb5c229
fada28ee04d8e6e6
f2f9d1f5020bc419
42df30ee2d47f3d2
d733ecdde7f945f8
f4c90bf4431ac4f3
0bfc00ce0bd1f015
18e728f60623f2f7
eb3fd0081a04ddff
2cf3e807fe0203f9
10ecf42fe8081e11
3329310a1aff2ecf
ca0637dd10f2f510
1e0b1dfb0a031c0c
ff2af8dbd7f9fe2c
1ae9f70b0d26d300
f4fcdae7f5d9db40
eaf530ea1ce83ed5
1306f12937e90b1c
2f270315010bcfeb
fafaf62439e22604
e2db25194b092be0
091ece1a0adaeee1
3bcd0620ef170109
dd400207d0c8dc19
070e0b07253adce9
ab13d5e2f606133a
08191f0d28db2208
ce1506dcef201413
1f021efc320e05fb
121de610f5e4e43a
1ae9f70b0d26d300
f4fcdae7f5d9db40
eaf530ea1ce83ed5
1306f12937e90b1c
0411fff6203617f7
171600fe28c6f04c
f7ffe1ea35250c07
df04cf0a0507ee10
28cf1d44fbf81321
d50decda1afd251c
3eee2205041406d4
e5d1cae3e6ed0220
38c9ed2a0c0dffb7
f0360426b5011e28
e0f827d80bfbe015
f110f8fb0bd0dc59
2bf90c0811fcfbff
2d0fe0e700e4f805
19162cda291f2b18
fa22be1ae5192405
0411fff6203617f7
171600fe28c6f04c
f7ffe1ea35250c07
df04cf0a0507ee10
19ed221d004b2b12
defdd21f0425f109
1ad4d31c15cabdc9
fdf1dcf4fb04e62a
f9d31522f83a10b3
e7e1dfd0c11326fc
fb2914ec1528e6de
c42dd014ffd51cf4
def80bfe2b0f02d5
043bd9f8050cf25b
30f8320e091c02d9
1a1de11bcf1afb0a
1dd71be808340518
e2050603f8d7f1f4
2e10f009051ff0e7
fa14fc1bffe9c6ec
19ed221d004b2b12
defdd21f0425f109
1ad4d31c15cabdc9
fdf1dcf4fb04e62a
dad11b2817de17f2
f4fd00f4e244d61d
11d90a090b0b05e4
b524dffcf00f0201
e3d21ee71812fbd5
dcc3adecd1bbd527
08210cf9141d1d00
0a381108e4100c0f
4c081107e02f0be4
f41206f1d4d40039
150501e2e335f0e5
df31daeef7133a1e
f4ea0bd01b33e9e4
f7f1fb0dfa1714f1
18f93e030340ed3c
f11de5ec02dcee46
dad11b2817de17f2
f4fd00f4e244d61d
11d90a090b0b05e4
b524dffcf00f0201
14cc40c6f8e127fd
07fcd81b06290626
cd0af907f6fa0cd4
c910efc4bdebea15
caf537f7151be8eb
cf31da0402c00d22
3c0300f004ecef07
cdec0513f6c7f7f4
25f0f517314a17ec
010011fdddd721fd
17f028fcfd0420e7
2c14fcffe1e0ea27
12f927fe10fef9f8
ea01aa02f0cd0510
0ae5f405f6d4c807
c834fecdeaf1f75e
14cc40c6f8e127fd
07fcd81b06290626
cd0af907f6fa0cd4
c910efc4bdebea15
f6fbf50df1d6e4a9
d00cede203fe0fe8
25174be71d1e11df
da1113dcebeee54c
0ceff3d6f3d216eb
fb28fbdc070ae808
fd02f5d5152014fc
f500c4faebc113d7
0feb2ae202240f03
d6fbfcc2f0f30f44
1bfd1cf12c4d19ea
0d5000f9e8d9ef08
1ef24a1403ef14f8
401ed131ecf5361f
09e7290130f4df05
cf03070be3d81a29
f6fbf50df1d6e4a9
d00cede203fe0fe8
25174be71d1e11df
da1113dcebeee54c
