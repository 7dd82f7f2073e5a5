120a35212e0af4f3
01e5e5c636dc0a25
0d0712f1e5f70afe
fb0a3ffadcd6ec1b
f8f44b0b0b2410f2
b206e1e70915d117
07162941ff2c0be5
d6d5de1003d8ea18
110f172bcf320719
e42ee823ecc806f5
1cf4c6f7f43d0e03
d3e430e7f400d814
13e91334ca0a3ada
000f1c152101ddcd
1749012bf8f2ee0d
cd04f4f706f2cc25
152614f3cb462ae8
0410ef06fce3cd1b
fb281a5b062002fa
cdd20712f2f6e9fa
1c10013fc6342c18
c5d81cbd26060906
e4fcefff032c22ee
b307faea1109e1f7
31f41f0418201d30
1af5ea13db1de531
fceb1c03ff1c0cbd
e414deee07dc011f
f9bd1429f1e8fcf3
04ef161b15e010c6
2425123b200ae9e3
cd04f4f706f2cc25
152614f3cb462ae8
0410ef06fce3cd1b
fb281a5b062002fa
16f8f5e914edfd13
0f1802f1280421f9
d5f2e8e00ad2e813
ebd6160cef1d31f3
bb041d27ee0d02eb
0a350c1af7f117f3
00010acf1d080c20
4a200d0e0c171fea
9fffe5e5e208db38
4aea2e12fc312f2b
f81147cf0ddbf325
ebf81c0c014ace00
edcbd9f107caf626
f10706e8e9201924
3e0fffcc15e0ea04
3a022e27e1df25f8
16f8f5e914edfd13
0f1802f1280421f9
d5f2e8e00ad2e813
ebd6160cef1d31f3
1003f9e8dbd7aa34
f4fe20eef60d03ee
c509ffd51703170d
3e07def6260edf08
e2f4def1bae7ff0a
18db082ce040f634
04fbeaff05ebd2fb
4213f81ec14607ef
1818e3fe1002e624
25f23be9dbe12de6
eaf71feefff6da0e
fb1b0e2fe808ff0b
0fdbd5e23709f00e
1d1a1b491d1b41f8
c0e2321efbdaee3a
0af419270928ff0b
1003f9e8dbd7aa34
f4fe20eef60d03ee
c509ffd51703170d
3e07def6260edf08
a01112f3effdc405
10e4dd18fd2513da
f69f09d717f0fef4
eade2f17e820ff04
dc08e11bf1fed12d
0c2fe90b090bedf8
03e50f0110d6fa2f
f8fc050b0c0914f3
e9f722de03faf5e4
04f03ef0e6082e30
f915ded825ff0fec
27280123ea31fd0d
ab16d5d4ecc8f1f8
e8dbf1090c2723e7
bf04b90410dce83e
fa21292814ec20b4
a01112f3effdc405
10e4dd18fd2513da
f69f09d717f0fef4
eade2f17e820ff04
f9fee3defe181bf4
da22f23d401f4c0e
00d00624fecbd523
f5e02ef4d51a3df3
f9d5c2ddffeb3515
091cedf9baeb01e4
da01fef615f0f906
23060c02372106f8
f01efb0411200508
22001a30da24f2ef
e10806eccef6e91b
35f21600042c3024
ce39dce613e6b42d
2230f424e12b29f4
ca05ddedf4c5231c
0af9e928fa0a18f7
f9fee3defe181bf4
da22f23d401f4c0e
00d00624fecbd523
f5e02ef4d51a3df3
f71df2f801f7d30f
d22ee910f52f1600
e0ebd4f5180fd629
14103c0d0e04e7fd
fa1b12bfe2ecdb3b
4309f30435192109
e0f1fae0efabfa11
45fb0e34d72a01e9
122b2ce8f726091f
391e0405dcfcf413
faf6e20d31e70af4
f032ee01242c000f
b7fb1ced0905e90b
f4de3a01df2c23f7
dc01a9c4f2f3f422
12f01de0f12442f0
f71df2f801f7d30f
d22ee910f52f1600
e0ebd4f5180fd629
14103c0d0e04e7fd
09eaffe4f7edfcf9
1bfae4012517ff0a
f0f2cbcc0306c747
1e0317e9fce50ee8
b419e3d5fff91c14
270df51e1f351ae1
d5c801fdf9ccfbc6
07ff0f0f1a20cabf
e704cce1d8d6da15
0216092ffc25070d
ef2c31091ef3f9f3
f0f70c1ffc0e0ae6
ce2cee100917f61b
e62302f9ceff4607
b3e7dade46e5b509
e8eb2d02f54614e8
09eaffe4f7edfcf9
1bfae4012517ff0a
f0f2cbcc0306c747
1e0317e9fce50ee8
d2161d07ff01f81a
100cfcf5d5f9e7f1
c613f9e6d1dee910
252af00fc4da021a
f7f9e329f8ecdceb
fee50405f2163db2
d909e2fd1fb3ee1b
dc07200be72c14fb
e2f0f10ccbf8d70a
ed0e2148f8fd14de
f022fdd420d0e63c
1316171938dd03d7
c015ecc1fe112613
3e1413e00c2c1c0b
10f0d3cdf9aae7e3
0a0008290134081a
d2161d07ff01f81a
100cfcf5d5f9e7f1
c613f9e6d1dee910
252af00fc4da021a
ed1c49d30ed6ef0f
14df041c08240fe5
e009ecbef5eac7dc
1cfaede1ff1e36f8
fbd403f4e7c3f005
1bf208062f0b380b
e4f9e7ff08121eff
e7fa4b0cf202ff19
caeec0df0be30e16
1208df0af6cb20fa
d320d912ece7d232
1d0b3107de400aeb
111bedc208d4e6fa
15ef06ede90810f6
e0b20fd1fafa196a
14153cf3f51ae4e0
ed1c49d30ed6ef0f
14df041c08240fe5
e009ecbef5eac7dc
1cfaede1ff1e36f8
d30901de1709f52a
010111f2161d0dfc
e4001e0205afdddb
30e0fae4ef5c051e
e116fbb8f4ece222
0f2713fa0209edc9
cb020ac303e8dffe
ed301de8f9fbf6fa
12ffdefff9b100e1
10e7efe819c804f4
15de00e7ea17dc03
0ff12944e70c1fed
d13ee413fb030152
1e2020111c1729d3
d5e1d2c23ccfeefa
13f02d110d0d0dda
d30901de1709f52a
010111f2161d0dfc
e4001e0205afdddb
30e0fae4ef5c051e
1fdee9e20003032a
13d22d3b18123bf0
e805dde8de05f3e5
3100f3f6031e20f3
f221f31b0e1ece0c
0103221cf60223dc
37d2e6ebbdc9f0eb
16290e0c171ed6b1
e522dcfb38da17eb
f3db0d1309e9fcf7
cad2030c0dede4f0
0bc3f0ffeb1aed03
b001fbe3ffb1f806
25240d200f0bfaeb
e90ceefc2fc5c414
4813ff14f61f1bb6
1fdee9e20003032a
13d22d3b18123bf0
e805dde8de05f3e5
3100f3f6031e20f3
fa1f0fec22ee301e
33e8d913fb09160c
df21ce0bf8d7dd12
29001c1f192114d3
de0ae7d005dffe1b
24422d13f5e80c1e
020b0ccad8a6dd23
3800fd1513fe1db0
fa1bfccc18e1de0f
15e115f314ef35e9
08dcd93f05f60a1f
e41720e301f8f208
0bcd1df30503e5ef
f1ef1b2fe635e4fd
bf21ef1e04bf050e
321a392f14053c06
fa1f0fec22ee301e
33e8d913fb09160c
df21ce0bf8d7dd12
29001c1f192114d3
f0eed1e5f6d7c72c
33e9251dea1ce7dd
eb0d0f2623f1071c
10fc253943d5f718
edf616c04326d10c
42e8050f28440109
c90cf8fee2d30d2c
16e52422f13110c8
e709dfd5f5e4fcd7
1d19f913230514f1
0804f2e7d8dfd4f7
fffe0c17d5f302dc
16fa23f233c8cdfa
01162ef7f62e0203
0b03fe14ff07ff3c
370f37bf21161cf0
f0eed1e5f6d7c72c
33e9251dea1ce7dd
eb0d0f2623f1071c
10fc253943d5f718
d90bea1d22f81105
1016f328ee27f8ef
e4e3e31209c7f3e8
37ff08e9232c1b05
0cfaf6e612f11829
2701231812010927
e8d4c4edf6d5f521
f9fa0bde2c151bed
fae8cbee15f1ea07
4aeb1efae40615c4
030315e80808dc26
18f5d4f9e2e213ca
e00ad4fffdf0152c
2115105337135533
1359fac7eae309e8
05e20e230d3b11aa
d90bea1d22f81105
1016f328ee27f8ef
e4e3e31209c7f3e8
37ff08e9232c1b05
e5e121e715ef1a27
19f43e0fef15fbb4
e80d0008e6e70a07
2df4ef1b013207ef
cedceb26f5d5d4f9
e6db0bf4102829ff
12f211d9d0e8cb01
18f62a1c19fe20ee
0f07f4d5f3ffe1f7
2dff17101500e213
0514d72b07b82d0d
222d0c1edceffffe
d7f609060fcde514
1df14f54fad50fb7
1548e6e416fae23a
49120ee7092c2918
e5e121e715ef1a27
19f43e0fef15fbb4
e80d0008e6e70a07
2df4ef1b013207ef
ea03fddf23dbf411
38f1081dd40933fc
e1fff1fef4aae723
f5e3293dec32e2e8
d1feec290e1505f6
f806360b051ff4e8
3507c00ed25fdb32
64f5ee2c21e510e9
ed26ee0c08f608fb
fd0304f2e24c0607
fdd3ddf4ec00db1a
2e04e3020f1f10ff
f7dd06feeadf08f9
1bdef7082e2b21e2
f232d1eb12e2041c
20251a341a241cda
ea03fddf23dbf411
38f1081dd40933fc
e1fff1fef4aae723
f5e3293dec32e2e8
b10f01e3c5f4e0f7
1f010b1af325370a
f0200e0012efe804
44c6dce9f709fa09
d917d7f7f1cbfcf9
efe2f04bfb1900b3
f1c1ccfbdecd1604
3b0e4018fb05fce5
f72213eabdf0da00
1e1f2208f32208e5
da30c41e05d4e541
f0313311ee170b1d
0be4fbfcefeeedf4
e51125f71d18f2d7
fe1219ec0e1de13f
0df7210bcaf5efd1
b10f01e3c5f4e0f7
1f010b1af325370a
f0200e0012efe804
44c6dce9f709fa09
dc28fbebece2e735
f20615fcffed11c6
00e0e1cedde1b0f3
ea05f1101f03debd
e6181bd6e8ded619
3ae11923fff60310
efecc20be3cf2115
02f115eb1f451bd0
0006ddf42efcf71c
0d094f13c01c2afc
d4fa0fed0adeed04
1dec35e3153810dd
affef9fef2f2e101
15d14306ff19b10a
fffa3aecf4ff17f9
2415f900ecea240e
dc28fbebece2e735
f20615fcffed11c6
00e0e1cedde1b0f3
ea05f1101f03debd
e7f7e7f118f0f507
06d93d1322fd11b9
e407e1cd13f0f52b
1944fb3217241a3f
df17091e21c5effb
121f182204f7f312
b700f20303d41724
02c9e80b1e0bc2cb
e21af71bdce6f328
24f612fe243114e8
d927eefcf92ed8f9
07080ef80520e3f3
1d0e0fee3400c118
06ef203aef1127ea
fefda4f8f7db1b36
161a06e4312a4305
e7f7e7f118f0f507
06d93d1322fd11b9
e407e1cd13f0f52b
1944fb3217241a3f
ec080ee0ecfbfc16
2cee1c2ce3e9fdd9
e61f19eaf5bcd513
e8d0e927050b180b
e0f0f044dff1ee0a
f1080d0c13cbefc8
dc06d80317e3fbfd
00230403b30f1006
e508dee9f0e4c63c
141a38020b1901f3
17fbb1d1e4dcf30e
071af8f237ee09e4
f619f910c9bc3d39
30fb1a10e4122ef7
c634d8fe15f5e009
36f714161358e518
ec080ee0ecfbfc16
2cee1c2ce3e9fdd9
e61f19eaf5bcd513
e8d0e927050b180b
ea0914ec42c9f72a
22111d03fd2b120e
0fede618121cee01
3606390f07fde3db
f015d52b00d82250
17f8080b220931f1
f40be80bd4fe08e7
0703f1fb21351c13
d304cfcefed41adc
05d6d523032f46c3
1014cff209dd1931
3be1443824f21fe9
042509d1e4e1eef3
fbda110af3f30de5
e2cac6ff00fcdd15
3314d6e6180ff3cf
ea0914ec42c9f72a
22111d03fd2b120e
0fede618121cee01
3606390f07fde3db
e8c99e12f9d9ebf9
57d0222923332809
ea11bcfaef17d134
fa060425080d0d2e
0f0418e3bfe8f902
21eedd1af72e09c7
f6f3e4062004102a
12f02a2c461705c5
010622db14fd0b1c
1ff24017061f06e4
08f4f42401f5e113
fe1725c6fa1ae1ea
d517da1afde80bfe
2df8e722f948f2fe
f33efa1201fe060e
15f9f71beaea36d6
e8c99e12f9d9ebf9
57d0222923332809
ea11bcfaef17d134
fa060425080d0d2e
fedb0903f4e5ebe5
1e280614082fe8d3
0201fa2bd1e80615
4a12262a21240f13
d5efe1ea0af6f93a
fefdf7fa12110d01
33f3e5d52f02e7fe
44061f18f42633cd
060ad3fddfd7f229
0bb50fd22e261102
bf20cd101405e8f1
1edb0fecf70a12de
04f8eb1900d81c29
00cb1f2ffbebf9eb
23241da6c8ef0020
5df22502e5fbf9e4
fedb0903f4e5ebe5
1e280614082fe8d3
0201fa2bd1e80615
4a12262a21240f13
daef1adbe8e5cb09
0605310307231cf9
dff9fb141ffeb14f
09e80e0c080e1201
d710fbf229ef16dd
0bc825ee1200fcdc
e70be6fd0ee00418
d30fd0252b270ecb
f8042620fb2dfd02
09043e15c62805ef
da21f105b4d7dc00
e40d12040e1bd5d8
f72eb9cfe2e01431
3ce622042730ecc9
acf3cb0ae303fe0a
09092319ef02ff22
daef1adbe8e5cb09
0605310307231cf9
dff9fb141ffeb14f
09e80e0c080e1201
1c10c52c03f6eb14
ffff1c32261d15d0
f2e71b0915cce2fb
24121a01302a28fd
f3f50f0e012c0929
ddf82cdf290ff2db
fced0b15e905f81b
38db112f00300410
b3f7cd2a0ac7b5f1
ede419fbde240de8
e519ccf5f7272b37
37d82a19e10f0eed
cce610c8eae2132d
17fa0c0b1cf3f5f4
e836decaf5fc2537
06defa1d13411625
1c10c52c03f6eb14
ffff1c32261d15d0
f2e71b0915cce2fb
24121a01302a28fd
bb07e319fbd5ea3c
0fde312213120fe4
f933e9e920f0e1f1
3d142f2cf915f7f4
d3f6e820b1ccef2e
23eb10164f02f8f6
d5211cf307d36339
fdfaf9f706d929d3
0cf8ca34f4f0f4f1
fb0317f4fb0214ca
2ae3f0e7ebd1f7fb
2902ef17f71c1bdb
fbf1eadc32e617f1
12f615e8261a361a
e2390e01fcf7f401
f9eb3c29fbf6f1d2
bb07e319fbd5ea3c
0fde312213120fe4
f933e9e920f0e1f1
3d142f2cf915f7f4
f4ece1f5ff0eff02
46b60318c902e7cc
11f6cff300f7f955
08d9eaeeff252dee
d21af409ddccf622
f91a14dae924081b
fce5dbf4d826e113
22064722fa240c00
c0fd1113d2cf0dfb
d9e2f0d92246f632
ec29cbeff0e4c61c
f0d80316fb1ee9f0
cdf7fdf905090035
08e11cfa15f916e6
fe1102e7f1eb0731
3824443c2ff7ebea
f4ece1f5ff0eff02
46b60318c902e7cc
11f6cff300f7f955
08d9eaeeff252dee
c907ef06ccbbf212
19e72210fcfc16cf
27faeaa8ecf1280f
e80a09eff608fdf1
bf33d918030b3c2f
f2042c1525ed0ecd
dce7dfff09050427
2ae315f72b2a17e6
20f1c31011d0160c
16ebef1bda0b1bc6
dd1d02d9e4eb1cd6
1be2e5001a5116e9
c811ee08ba07aaea
22eb11031fec2209
ef06d91408dcee01
f1080ff6cf1aefd5
c907ef06ccbbf212
19e72210fcfc16cf
27faeaa8ecf1280f
e80a09eff608fdf1
d103f9fa13dbf056
19ed191716db3b0e
20f714bdd4f0df09
22da0e241b400c26
fc0dc8f8f6e7031c
35df40d74a033bfe
e615f6e813000b10
e2012501e904e903
f6faaf0906eef60b
0aef03d2f60fd8e3
eacf1409eefd0327
0fd2fd281b0d01c7
d2ed0a2fdedf1110
30d32f2afd3bf6e5
0c1c06cdeafd1a14
150228bbeb1e13d6
d103f9fa13dbf056
19ed191716db3b0e
20f714bdd4f0df09
22da0e241b400c26
c4ed03e7ed1c1ff0
29e22ef706d619ee
fb25cd08f4130b1a
3ceceef0ed2101f7
d6f7d615d8d8ea20
eec723f8011949d6
fb0cf4f10ee8e5f7
f3fe0ffa221b30ef
14dcde04eae50ff8
170ee308eb03de08
0b1e041bc2c1ef39
40bd3d10021110f9
f4edf801fde21a17
21e85ae1160be500
28001bcc00fb013d
25fd1152113df0b4
c4ed03e7ed1c1ff0
29e22ef706d619ee
fb25cd08f4130b1a
3ceceef0ed2101f7
d6ecef08ee17e820
25040202ec3a1902
fc3cecfa11c50a0d
e909441c3712d404
d125d80aa8c02f18
47360ffaed0021df
d008dfe7e4ff1135
060407ec192901d7
0d370f10ffe9f05e
2ff931f51615e7f7
eaf6ece4d1d7c8f7
bff1f8f00afeec02
ee1cd2df0bf0d818
09e518d9f3e5e5f6
d927feea071d0fff
f1ee0926f40c44f1
d6ecef08ee17e820
25040202ec3a1902
fc3cecfa11c50a0d
e909441c3712d404
fafef6edf5e9f814
06e71f0732041905
e90dccde31f8bf33
1dfaf7db0e23e8df
db21dd10e8be14f5
02d42add1d0412dd
ff40db23ebe5dc08
14fa1d03ec24f9da
cd3cf4d8dbc8f222
131ed405d506faf3
15f1b5ddf921154a
01f51feff5ce022b
ff1528f1fdcb1ff6
fcf924e8ff17ccd9
ceeaedd0d3ffe7ff
2d130e0455070fca
fafef6edf5e9f814
06e71f0732041905
e90dccde31f8bf33
1dfaf7db0e23e8df
ed2dd60311d1130a
fa1637fefc1f14b5
cef5fb01e5e5fe1c
1bc30dfb11fdd1db
d310faf0fb33eb06
3c4f27e430f1d9f6
d526f8e6cacb0405
19eeee010818f9b8
f71c2c1020c20317
1c0334392e1a2fed
00ecf2ff1bdb29f4
05de440df7fc14e4
1b43dd11aff51215
edfef3e3ffee2ae4
0af9ceff01f6efeb
0cd8171910182dff
ed2dd60311d1130a
fa1637fefc1f14b5
cef5fb01e5e5fe1c
1bc30dfb11fdd1db
ea0e0c3004ec231f
13f719e373050adc
ebd5d20b26fef021
e720172defe4d3d3
f73eea100bcb133a
0305070e1b1c22f9
f50f010ce4f6f727
19bb0c1e0806f00c
090de6faf1f4eddc
fcf52830373aef0f
f51fdbfdeee5f021
4e092c08d7e31418
e336d3d9f816d839
ef0b0d012910ede3
d31c00ff17bc2305
24f506ce221d32cf
ea0e0c3004ec231f
13f719e373050adc
ebd5d20b26fef021
e720172defe4d3d3
0c2bd908ed0008ed
26c32408f908faf4
f52adc16d8292fe7
29010a0cf40d30dd
faf9e9d9fb010426
e2f8ec300f1b17c8
e2291704f7031921
090727071a0507f2
18dbc702f4eae823
2c3fedd900430fd8
dd14bd46aaf2154a
f6d94fec000dfd36
e2140ddc14d8e621
35ed120919fc1c01
0f2e0bdff1d32f0d
2bfe0ff80b2c06cc
0c2bd908ed0008ed
26c32408f908faf4
f52adc16d8292fe7
29010a0cf40d30dd
f00ae3fdfbe0d507
fa0b4016f723f2f0
f2259dbcf5c82b39
39df17ea3ff4dee1
f703f91aeaef3d14
24b91a0929101ec9
0ce3e7c613f60617
190626e21b0cf7fb
e7110c0525efa9f7
fef70c09f938ed05
c81f3435e0e800e7
f1181aec2ffdfee8
e308e4f3ed0aef25
f7df0eeaf92aecd4
091f17041c15ef04
1ced200747e215ce
f00ae3fdfbe0d507
fa0b4016f723f2f0
f2259dbcf5c82b39
39df17ea3ff4dee1
0c2c04b7dbecf108
122550fd0c03ebe0
01eef0df0eef212c
130cc3f22f1e00e8
fe160df2fceb081e
37e12b0a0b0d1cdd
c646ba240ff1320a
0f2405efffe12afb
19f2dfdffa0d0f17
2cfd28cbf91908f0
aef8f5e9ea00ea1f
f605321e19f20e18
ee640034d005f51b
07e81e13201eec03
0d21ff25e7bbfb3d
ead720e70936fff0
0c2c04b7dbecf108
122550fd0c03ebe0
01eef0df0eef212c
130cc3f22f1e00e8
16f4c5ecf3dee839
0d1d1009fefafbea
0c04c51001010b07
102810dd2906ece3
f92b0a2ae5dab810
12e81209fff0f33a
f50a2b33ed04f9f1
12db2125f550d810
203bea17c5fce539
110733e7f61cfed0
ef01f2e7ec0ade33
fcbd062613da0ad9
ea03cef1eccc0cef
3d052e1cf21adad5
ba14f9f2e10a2643
1bb9f7f0232bf8fc
16f4c5ecf3dee839
0d1d1009fefafbea
0c04c51001010b07
102810dd2906ece3
e2dde2f506fd0001
00ec271936ebeeec
ec2be3012df01628
29e637f8dd23000b
c119c617c2f0fd40
f2e4ef27032811bd
1108fd21f524b839
29fb3a0c133c1ddf
f108d74eef0f0bc4
fdd6f7f82539e8ff
ed25ff07fff509e2
01d906221422f7f1
01efd9e906fae019
10faf0d52102dbee
0c33f2e7a5031616
14220508fb0ee8b8
e2dde2f506fd0001
00ec271936ebeeec
ec2be3012df01628
29e637f8dd23000b
2616e925fc24243c
42eb224ae1e7ec14
c52d06fb17d20111
0a00dff905081a00
fffeb32e0212d002
c3c714f7031dfddc
d50bcf51f9e2e602
00f4fcfe3810f8ed
e51df3f7ee02e416
f5e20c0e0e0cdb01
faf5f00de407362e
201426092c07f2de
ed0807dbe100ff3c
f3e228eb386902f9
c4efd1cdf8dfef0e
0dd40def2810f7de
2616e925fc24243c
42eb224ae1e7ec14
c52d06fb17d20111
0a00dff905081a00
0105ef10fb130e60
07e5f6d2363414eb
e721e1e7def34e55
4c040de50d0cd7df
0200f9ebf9d61e02
07e437e736fc1afe
2d05f5f8ecf1d9e7
f5e8e11ff51b2504
e746d828c9e42022
fd06410c201137cb
d03fd9eb2b321408
f70010f4ee1a3006
f1f3da0fc5dffd07
13001f2515fce810
e81303e61309080b
1ff30dd9031be7e1
0105ef10fb130e60
07e5f6d2363414eb
e721e1e7def34e55
4c040de50d0cd7df
f303c320c8f30efb
23f448292cfbe0fd
ed16eb0fc7cdf92c
07f7e1e142ec12c4
04e512050aec0021
37c513ef1edcfb02
e1e2f5ddc2e01721
0cf6feeb1425e5e4
f134f2fc28f82aeb
ebd72415f02bf0c3
0bfde80bfbd7d303
22d7eb320d1cfeb3
14f40615eb110a05
04d44c0c3d1f1209
ea0dd51d4231f307
05da1fe1e21410f1
f303c320c8f30efb
23f448292cfbe0fd
ed16eb0fc7cdf92c
07f7e1e142ec12c4
0511ef31e2f60522
e120261a0300e6f0
e709eafd10e0d51b
2de0fbeb0c0a05e8
dc0bcf34d0fb0e18
fad2f3202712ea1b
dae2fd09fae9fb16
f1d05daf364116db
c80cc41de1d82bfc
13da020019fce8d5
d7f3ee26fa1c01f6
fb0af703d7dae4bd
fb15e2e1f8eeeb14
f4b51f2b0d1216d0
1e0c24c6b51812f4
1bd71e13f129ffec
0511ef31e2f60522
e120261a0300e6f0
e709eafd10e0d51b
2de0fbeb0c0a05e8
0a311dffb0ff1239
25e3301bf702e9c8
f40ae805fd2d280c
160100f40209e5d5
c3f2bddaf4e6192e
1cddead63219200c
da01d8160dff0813
cae20024d50c3fde
061eb5d4ecd7fd1c
19ff1a02eaedef0c
eb1a232ef0f00f2d
ebdbffcb2d0d360f
0226dc30e8e62cf9
24f7150f2527e829
e916cc06d0fadc3d
e01018fe1f1bedf3
0a311dffb0ff1239
25e3301bf702e9c8
f40ae805fd2d280c
160100f40209e5d5
0008f220e4da163a
17e24af52344e7c3
f114eaeb041e1f29
32dd42b010fcf1df
eb0e2efbf5ffd449
0620300a1117f608
0b23d3f3eac7ecf8
03fe0cf703fe0cf0
fb06170cffe83028
27eb00d2130cfde1
bcf21bde0cd208f9
1000fc17f7edf2fc
1c2ed8dfb90af61e
d0a605ec0609f007
ebe9d20de0f50bf5
f6cf34fe35cc2313
0008f220e4da163a
17e24af52344e7c3
f114eaeb041e1f29
32dd42b010fcf1df
fb4fc706dc062722
f9f2fa0025eac8dd
ef0300111bfcf024
1af118ff04ed1df6
d415fd43fbd223ed
14e924172a2ee9cf
d602e1e3cbe89907
0cb43bef000d00ed
1914c915f3f8bd1d
20c8012cf730f717
32f52f04dce2271c
101c09fd10e1d0fc
e51cd61ff404f628
ec160eff2d1d02dc
e60d1122e81e151d
fdfb3d0e061acef9
fb4fc706dc062722
f9f2fa0025eac8dd
ef0300111bfcf024
1af118ff04ed1df6
d3ec1010f4f5401f
26cd00e81325f60b
10e00efecd130015
31d017ca541fd7ea
0427eef6090e053b
feaf0eed042a4815
0821dd360a120230
1c2110e50dff02b8
fe19eaec08d10e13
03e12c2333161be7
2817e9bfeb22231b
fb0507d22cfcf9f7
f30fc40ed4e9d401
1a232a241835e5ef
db2ad80c2308020e
f2de04fcf8f2d710
d3ec1010f4f5401f
26cd00e81325f60b
10e00efecd130015
31d017ca541fd7ea
e8050b0912fd0a34
01042a15ecea09af
e305f002e110ed03
f8121de80df7dce4
0219d412f4d9ec0b
210718021fe0cd0d
db10fd17bddcf3f2
efea120c1afa2708
e951f72e382d0118
07f62ef23e34f5fe
0f1702e4ca260613
caf50fd6d22b05fd
f11103f6fceece1a
00f706fd413dfc05
cf40cef2dee34f43
16d71ced2c20bed7
e8050b0912fd0a34
01042a15ecea09af
e305f002e110ed03
f8121de80df7dce4
c7f5c6f21cec2d37
0afbdbe2e916dcec
1f44f4fbd82c03e4
edc110192a16effb
f3fae90709e62f2c
ee141c0af3f8fd01
dc11f702d7d613f6
02d5050318d6fcb8
fa40f4fe25d624f7
00ef44081d04fbd7
2f1ad81601f70c18
3fe429e913001bc5
eb19ccf9ba130511
dc0a06d85d0927e7
c1ed180deee9ece8
0ff103c62b1e18e7
c7f5c6f21cec2d37
0afbdbe2e916dcec
1f44f4fbd82c03e4
edc110192a16effb
ed2fe11506230027
01161ae50a05c3f8
fcfe1001e6d90637
ccb9e9fe1815fee7
0f1dd2edc2f9213f
010603dd0fdf2610
f2eec6dcd8f915f5
f9e83feffce913c7
c60c13c6e6270b22
16d71a1516fdef0e
13282a0dfbf0d513
f8ef24e51219e8e6
cb0fc11adaa607fa
36ba21df12feacff
f005f525e0fcf624
f10c0de4f12d1806
ed2fe11506230027
01161ae50a05c3f8
fcfe1001e6d90637
ccb9e9fe1815fee7
f52fed09dacdf22c
130005d700c9db02
ea36f10cf22d3efb
e0d23e21fe07fb02
df080b2af101ce14
f90808e5251ae418
f0111ee9fcf00736
04f2efe719fcca06
c318e701bb17ce40
28fb02f1fb3df7cc
2909e9f4e20bf12d
fbf3130638de2fe6
180ff22200f91623
d5db26f10521041a
e70ccbeae2dd5e17
27eb4ff1fe35fdf9
f52fed09dacdf22c
130005d700c9db02
ea36f10cf22d3efb
e0d23e21fe07fb02
0b0e21fa17e6f01f
151f2bd204cd13e6
270f0c0ff7f6242c
23bed4061441f8c6
0750de27cbbe0ffd
16cd4cfc0d0601db
cff3044cfcf40422
1ee12d011804d1ee
051efef6000730df
d7023203fff5fcc1
f128dd08c8cf0dda
f9dd15fa001400e0
e2fee4fef7ee1919
fa0ff4e711e21509
f3ffe2e9a212df06
0aed281526ccd8f7
0b0e21fa17e6f01f
151f2bd204cd13e6
270f0c0ff7f6242c
23bed4061441f8c6
e832010af90bd50d
0ad420f82b0614f1
ed09c9fdc4f817f2
bbe317df1b07bcda
d108d9fdf016f50f
e0e539f9133eaaef
fc06cee2c5d6fa06
30e21a0bf7f725e6
14eeff1cebf0174a
f3f5f7ed261909fe
cc340d1adec8d527
f7f638b2e7e21701
f71df800fc1a2932
18f7dbe422e3d8f3
0f0205e1e3f93d2a
14ea0effdbfbf827
e832010af90bd50d
0ad420f82b0614f1
ed09c9fdc4f817f2
bbe317df1b07bcda
f736c602dee3f631
21e2eeec160e0704
38f3f5d5fd01342b
e0e40af2eb11fbcb
241d14fc0a0a03f6
16f7f5dc1afae50c
ddf9d103e3d60e1c
10ef49bd09070eef
a3fffb15c2f1e216
10f1ef043ed6c201
e612e407ef01ed08
e4d23ec417200c0b
0ffff117022903f6
17d738d71d04d2ba
343402c90cd51c2f
23f7fa1634f0efff
f736c602dee3f631
21e2eeec160e0704
38f3f5d5fd01342b
e0e40af2eb11fbcb
ed1a0a01f1ff182a
f8e608faed40e626
07fde226e228d1e4
17c6fc3c35e407c5
11fee31ac9f8f54b
0ffc0ef33328f30d
d928f11edbf5f7f3
32f80febf0210615
2027ec18ddb9eb12
0bdc29dff9f5ddf8
4718e81afa022152
1ce240ef29efffc7
da33fa0600ed220d
e728e90806d1daf9
0814d108bc154519
18f50906e0fdfcf4
ed1a0a01f1ff182a
f8e608faed40e626
07fde226e228d1e4
17c6fc3c35e407c5
07fddd2a14221d30
1e0826d50aca31fa
fc40fd19e3ea2236
fee608151cdd08ae
c85cd7fadad0070e
fd13f3d41530f9f2
021602f3fd063122
fed943060318f3e0
162cce0fd4cc092c
29faffe506200f3c
e8f3cf16bb3f0c0f
e3e5ea05f6e1e73d
18120f10d7def304
f4041221030efffd
f4180af4e0041418
04f423d41f14c3e5
07fddd2a14221d30
1e0826d50aca31fa
fc40fd19e3ea2236
fee608151cdd08ae
fc0dee3814b40c2a
ecebf5dcef00e0f8
d7131f18121303da
04e11ef71af40ad3
402df002b0f53c0b
24ec2ac920f9e2ec
4a02e912ccf80f10
0bea00ee150710cd
0419000803f0fd15
ebd4190009d4ecd4
cffdf8e1be012cf0
2b0e1b2b07f7f4c8
1948f72ed3f3e7f9
f0e5303121fb1d03
a5f8eaf1ebebfb18
03f42fc6fc04cc00
fc0dee3814b40c2a
ecebf5dcef00e0f8
d7131f18121303da
04e11ef71af40ad3
eb180523fcf40817
110906dd210e09c6
c528bfd2ce0d1217
eef222daf6dcf3f0
0d0015f800d421e8
22fe02d80615e4d5
1712deefcf12f9df
ffd3fd42fc0eeae0
f12833fcfdf2ff0b
f6e3fddb2bb0d3ed
f745e608cff636ec
06be15b21a130900
2206b80ae1eff827
e92219e00a0a2bff
2e05da04f2f1325b
38f11ce61c05f909
eb180523fcf40817
110906dd210e09c6
c528bfd2ce0d1217
eef222daf6dcf3f0
e835ed2ec40e0a2d
12ff0ff219fff2c9
e200d91efb0c0c0e
a7000ed63ad5ee23
ed05c606f0c61907
00f519def414dfd0
29f8fefc23e51c0e
f319d0de0601e8e6
f61df4ecc8fadc0b
1ece0001e2e5cd1b
c13cff3112eced19
dece53ef2efcd0f5
1f1c1af1d014f60b
02ea37f91ff01817
e100e502e6e50343
14c9f4213311e1f3
e835ed2ec40e0a2d
12ff0ff219fff2c9
e200d91efb0c0c0e
a7000ed63ad5ee23
1110dbf3f2d3301f
1bc3f504f6e5f5db
05fb2a0fb6d7f340
1cea3ddc29f3e5fc
30eed42ddb050fd5
1cea21a523ff04f3
24faf0dcc806ede6
13e21911cbfcf0f3
f721d035d5ec1117
0aef00da1b04ef00
dc15171aeaf527ef
f1d502f01703e5dd
36511c311a12150a
15db0f2310fae3ec
d8ebb4d7e7fb024c
f2ff04080beb11ef
1110dbf3f2d3301f
1bc3f504f6e5f5db
05fb2a0fb6d7f340
1cea3ddc29f3e5fc
ea12ed0811ddf0f9
07cf38c5fbe4e30b
e6de0111ee0dfd28
ebf60f22030807c8
d704f7f7e1ef0a22
d7cbebfa302ae2f4
ee0ddb13cd192f2a
0c272afe0c1be33d
28fae5f6f10a0f05
e2cb08fe3df2c7c9
0838de36c8f00f29
dee61aec1be610eb
c835e5340bfe0341
eef1a9d934eee71a
ed18f00a12f0fdbf
09da2b0b0cf6f8cf
ea12ed0811ddf0f9
07cf38c5fbe4e30b
e6de0111ee0dfd28
ebf60f22030807c8
ee1714e7ca0f0a46
05002bf00ed702d1
ff0d0710d8d8d8fc
02ea1e232627e708
1a39f648eb1a19fb
fcfc240acae2e4d8
f11e0519f6190a0b
f4d338be2910d9e9
e1d5de1beec022ee
f4e11feb54cdce1d
042a0e16cbe40409
0be651e5e803d7ef
fbfdd9f80512190f
e2c5ebcd01ee0efd
06051fccfa01fc00
0deaeded252c01b9
ee1714e7ca0f0a46
05002bf00ed702d1
ff0d0710d8d8d8fc
02ea1e232627e708
0725dcd209c813e9
fef81cdf2a03db08
1630f2d8c4c41e39
2ddfbc04f8e305f8
e028e9080300e1f6
0bec1ae00e0400f5
e32c1523b9fd033f
dafe0cfc0dd2f8c8
2630e80d02171313
02da22d52a10f41e
08edd02dc5ee0bef
ede849ddf2dec9cd
d3130a22d5f21ae1
0c1310fe20d006be
00f91c1d13034a12
d6ed1df00f080dfa
0725dcd209c813e9
fef81cdf2a03db08
1630f2d8c4c41e39
2ddfbc04f8e305f8
e31913fbedfc1124
dcf408fb3b0391e8
0c14eb05020e3b2d
dfd62af1123a22de
ef3fde10ef3aeefc
05d734df42f6d629
141f021adef60e1e
ed0802d823f500e9
d534eae5e3f82cdd
17e5f7d8e1e5f6c8
f324ed2fe21c2b10
2de2f3df1300e813
fcf006f81a0ee719
f42224311f0c12f7
fe21d24e15eff40d
c512fc0338280def
e31913fbedfc1124
dcf408fb3b0391e8
0c14eb05020e3b2d
dfd62af1123a22de
0016e12ad1184a0f
f0d4fd1f0415f3f9
1f3bea0beb252818
b0fc38c70b102ce2
ee10f80ceaefd521
09f312e551f60ff2
dc0efffbe6fbf527
f1060ae209faf4f5
f917f10ffd172ed5
dbe3fefd13230601
b6fd1a2b09f72a35
13e8179b23fcce05
1ef0beffd4ed3e03
11f4ef0004050b02
0c3afc0b033cfb41
13d6113f140fd117
0016e12ad1184a0f
f0d4fd1f0415f3f9
1f3bea0beb252818
b0fc38c70b102ce2
f6fbe8290502f200
27ef010efaf5e1ef
0c1110dbce0f29f5
0de6230113f3d7fe
bf37d7f9d4472e32
d413f9de23ded7f2
3315f8fdf9110f13
2bf705071b40f11f
1835f6202bdb1028
c5e223f33328f6ed
0213df4edcff0208
19080200111ae3f1
23fe0e0dd231d5fb
e2e10cb40500fcef
0b2412e9c1121e3e
2bca40c2f3200502
f6fbe8290502f200
27ef010efaf5e1ef
0c1110dbce0f29f5
0de6230113f3d7fe
e9e2f2e7b916561d
dadddffb23dae6f1
0725c10f06ea2c22
120bf7003902fd3a
0b27f71bad190512
2adb00e543f00da5
2cf8d21109f41324
ffbc06de1dee2d11
121a11280df539e2
f0e96af5060ed516
e733093806f914f9
08e10113effc06e3
0804f705120f0013
fb08f6f8f9e014c3
110be721e6e71c14
0ae405e22223f00c
e9e2f2e7b916561d
dadddffb23dae6f1
0725c10f06ea2c22
120bf7003902fd3a
24f5f938da0bbc1f
2508e0e3fee9f81c
1f48cf06c9f701f9
13e1f5ec0316eae0
11ff02dcead221fd
fdf3fcee2abaece7
050eeaeca30505ec
f7f30e1120fbdddb
ed060409fa01fb28
0bcde6f2fef6b8f7
fe0ff02deed72bfe
1fe164ebec03f802
192bf73f07f1f501
c2d618e80c0eccb7
0511090a232733f4
17fc2be34fdafce7
24f5f938da0bbc1f
2508e0e3fee9f81c
1f48cf06c9f701f9
13e1f5ec0316eae0
1e48c521162cedd1
0313ffe227f5f8e1
28e109f7ddcd25a8
fae911191102e1f2
ce160d1deb101612
f1d409e71d0cf7c3
fa3ddd2a0bf3f717
ecca28f414f1f1f1
1e201d3fd32cfb1f
d7ec04044614d8cb
2a08e72de2170c12
57ea2ce0e916e2fb
e643f014f10b2f22
030b04e80feef7fd
ef060708da1c2721
e529fb300b1cf710
1e48c521162cedd1
0313ffe227f5f8e1
28e109f7ddcd25a8
fae911191102e1f2
0e1f1633fdf1dc10
cafaf4fa09f0d4dc
10140700fdeb21ea
f9fb0af53004c415
cb1115df0cf0152f
00eb0e034ffec5ef
301ed33aeb131643
0e0a30bd08dfe500
0509fb38b431f603
07f90bed0825f20e
fc00dc0601f5e80a
fba426d0fdfc1edb
e941eceff83709d4
050df915f1f2dae1
18fae911b5eae430
facaffef12fab01c
0e1f1633fdf1dc10
cafaf4fa09f0d4dc
10140700fdeb21ea
f9fb0af53004c415
ee1ec30bfbde18f6
c7092dee07c9c2f3
0c2cd539e419fa0a
05e619f8e0f9aa07
041b07fb26ef0bb9
04ee03e35409ecb7
2a23e72db1f24e01
1dd8ffdf0c0210f4
fd080226100914f5
cdfe0fda0bdff4c8
03f805fff0f32039
e6edf4de14f707e9
ee11eaf5e5effe3b
f6edf1fc3d002c0e
f23003f5e02bffb9
1ff9ea011cf8eece
ee1ec30bfbde18f6
c7092dee07c9c2f3
0c2cd539e419fa0a
05e619f8e0f9aa07
d524f53df11b1ff4
cefc07f60a1bcbec
01fbffee031704db
f4f10eeee4fae4dd
01310d3bcdf814f4
eed43b0046e7f6fa
1d29b01df32d0607
d8dc162ffaf3fdc4
fb34f01dddd9f109
f0281fdd3bf227f4
2efa0304f2003ae7
1ed3d8f7e7e3e71b
f8cdfb15dafb1412
15eb07fd102abed6
d1421b2bbb16f53a
e1f0faddfbf9dff5
d524f53df11b1ff4
cefc07f60a1bcbec
01fbffee031704db
f4f10eeee4fae4dd
fbf4ec210abef9fa
19dffb0e09c503cd
100bf6faca230f0a
0ac2f7f3f80dcff8
1a1bfd07f703fc25
14cf2ee60f26cefd
f90f0651d708201f
15e611e1d01513fd
f72cde0fadf40103
d6b704d3fbdaf8e7
171dfef2da2707fd
38d71dfb0a13e109
0de3f41700d84519
04fdeece14bcd216
34ecfaffd02620e1
ab1f09fd40ea0be5
fbf4ec210abef9fa
19dffb0e09c503cd
100bf6faca230f0a
0ac2f7f3f80dcff8
f123f216f3fbfcf4
04fbe5e45602f7e8
172a2035c4032f35
001300d20fe42418
e8f8af28de051119
eed3f9ee1331de0c
00360b2ff20508e0
1ae9fa2bd00909f6
0b0c0148fc4f3604
dcf104f81407f8e0
0c2addfb090e3d30
0fd310fe12f7e3bc
1d01cb14ddd9480e
f0d6e61303e4e745
16f50cfffd02fd0f
e60640f330d00dfe
f123f216f3fbfcf4
04fbe5e45602f7e8
172a2035c4032f35
001300d20fe42418
1241f91805010c07
24e722ed08e60606
f628b80ff9e7f630
15e029004deb21ed
ec36212dd9011e14
f602f0cc08e9e5ed
0bf5df1628f91324
02f524bf170bfe0f
33192004d03b2834
141521f80b02c70f
f8ea25c8dbe810d7
d8d2e7f7f9e4fefc
f9160308cdeb2ced
ecba29f61ae7d6ec
0a21200a0f112efa
ad3811ba2cf8eef1
1241f91805010c07
24e722ed08e60606
f628b80ff9e7f630
15e029004deb21ed
100cf936d0110024
140ce3f23614082b
e6edf4f1e542ca2a
c7ce22042dd5f0fc
f813da00cc1631fe
e1e108ef232fa9d5
f944fe0c11011eed
22b944dd0931d3fd
1be8051cf20c0a0c
c8ebe00c43f7f4ea
1d2cec2b0bf32f10
f9f7f9e206d70a04
f12af225f50afce4
dbe9e1f6040ad1f9
07c3d518f9200823
1bdcf1dbd5f0dffd
100cf936d0110024
140ce3f23614082b
e6edf4f1e542ca2a
c7ce22042dd5f0fc
03e849f2ff21352c
1e1728d0241ff1d1
1bdefbfffef3ee21
fcb4e509020e09f0
0f28df31e5e7103a
dcf434df5fbcd6de
f019f73ceef311ca
dafc02002306ca14
0f110945f6192406
f3e720fff90ae2ff
ec45e4effefe15f0
cddc0dd50eec0507
2deb1a21ece10fde
01db19160cd6ffed
e20f0e0a08460b0d
0ccc1de12de7dd15
03e849f2ff21352c
1e1728d0241ff1d1
1bdefbfffef3ee21
fcb4e509020e09f0
ef1d0902d82a1fed
0bd4f3cafcefeee9
2f27081b135101f3
f40f111613afede2
2d10ec270c052b1e
07f8fff6ec211607
1c24da05c5f50207
fbe91303f61106f2
c0330225c8051108
cf02141542ffd802
e2e92015d31810f8
f6fa2aee211bbebe
f61e244ee50cef0a
08d90be51d031b2e
4218ff3022de4bf4
df052b041bfdc4e4
ef1d0902d82a1fed
0bd4f3cafcefeee9
2f27081b135101f3
f40f111613afede2
08010607d1153107
ff07d60a12d50628
063ec53a01241b26
d0ec2d181606edf6
1456020af1f11cf2
20e2d5d522fdef19
05380805d9de20fc
e51121b9f614a619
2534fadeec26040d
e01706fd16efddda
0c29d520f4e80923
fdbe1ee52fe8d6f7
eff1fb0bf30d0afb
c906eda9e601eb12
dee20e06f921bb1c
111005e522e5f4cc
08010607d1153107
ff07d60a12d50628
063ec53a01241b26
d0ec2d181606edf6
e008ff00f2002514
03e805e3d9021fcf
1d2b002206da1417
f8f7ef0949c9e7ef
0c080018e20b0815
cbb01bd54f11f413
fded0858f4ed2508
c4e01ff221f1cff2
1421083200110fbd
e5e406f813fdfbfc
17d8ffe8f814e620
04012801dcecea0e
211f15fbfaf421f2
e2b9fcea21f5c4f3
a303e301c438e7fc
fc1209d104d2b0fa
e008ff00f2002514
03e805e3d9021fcf
1d2b002206da1417
f8f7ef0949c9e7ef
ee131a0f0def22e4
0ce40cfc1a20d901
18db1534f71a47e3
e3113dc7f9e9cec1
28ede561053529d7
0e11dbf52a1a1504
fe28dedde4280ef8
05cb0cf5edf8dae9
07002321c00110ef
c2d618e42009e6f7
2e300911eaf2e509
fbe2f40802e3141e
0216e80bd0173941
f2e61eca370533eb
0b0703f7051b21f9
0fc4ff0e08d1e7c9
ee131a0f0def22e4
0ce40cfc1a20d901
18db1534f71a47e3
e3113dc7f9e9cec1
371f3e0c19f9f6e9
f90badde3a0ad1f3
e71048d907093d32
eef62bcb32f6fc25
f8f4ec09e108090b
f1f1efe00cfc0918
f630bd4bc44c3e18
ead0211301faf6f3
1238da1de6fb0a08
f0f312e0040cf80c
0af8041c07062b16
02f9ffea0ac9f1f1
1e15d316e4492df5
c7f723fe08200521
122900e7daee272b
26040ac5f9ed01f5
371f3e0c19f9f6e9
f90badde3a0ad1f3
e71048d907093d32
eef62bcb32f6fc25
070a3461ed16f8f0
e7392ada162ae62e
343b111ef7eef3e2
fab6df2afb08cd05
1826fa0ae4180e0a
e80a0ae9fcd7b4da
0f0ff705d63f1134
27f9edf31409e015
1a1bffebe43b2cdf
1a1bfed7200917fe
1d002500fc050b1e
0a0e12f418afe9ed
2826dd2ffaf510fb
020205f40014e2ea
0415eb0fed001f14
ef9f4bcf20f3feea
070a3461ed16f8f0
e7392ada162ae62e
343b111ef7eef3e2
fab6df2afb08cd05
1aee3e2402f300f8
e0e617d901d1d006
15ffee21d841e90c
e60036d20927f6d3
12ff4512e5f54ff2
ede503c603fbedd1
ecece5f2231d3e0d
17bf1bd729def401
cc2a0041111ae9c8
e4f6e4d908e60c17
2125e9f9e3e72108
1ff428ff10eef2f0
1e190fefe3fe0601
bf05323644efdf09
fa380e1104222010
dff0e6e2370cd6f8
1aee3e2402f300f8
e0e617d901d1d006
15ffee21d841e90c
e60036d20927f6d3
104ac9060227f5e3
d607f4b7dad2f325
5d01fa28d3df2419
00daf10314f1d7ec
0215fc36e9d43812
d5fa07ecf8b7dce9
0311f70c081f0607
06c9d3e51a10e708
0929012609e91c10
22d5251c2705db04
28020118b63314ed
00fc03ed3af1fb09
fc0dd7f8b50a0d02
e30a0c03f0e0e6fa
fae82bf40cd3def2
160aedb5fec2ded5
104ac9060227f5e3
d607f4b7dad2f325
5d01fa28d3df2419
00daf10314f1d7ec
0010eb2bdc023203
fce1fbfbfbdcf794
261cbbee0604340d
d7f216ebf7c2ea0c
ffc61824f31cf1f5
d1e3d81e07e4d804
164bf70f261c0cfb
f8e7e5f72614e5e5
f424d537091647eb
fcf30f00071eda0c
08240933df370216
f302d5b73303e30b
05f2f340e9faef04
05eafdddf5cfef14
2711f215aced1304
fc09e82f2b161736
0010eb2bdc023203
fce1fbfbfbdcf794
261cbbee0604340d
d7f216ebf7c2ea0c
fc13021bdcec17de
13f8f8db15110e29
071b1debd52b0cde
f7dd16ffec00c3df
1f33eb37f9da4c2a
fafad6ef16160e02
1135c4fce6fffa3e
ed19eaf0c5e1eb1b
2f38f90ae2f72ad1
d6f8f7cd02f0bc0d
0a11cc320736e7db
f220042238efeb13
1e06353dfa23e915
09f615d70acfd8c8
1209fafbcd23102a
fcfff8de1ccfdcee
fc13021bdcec17de
13f8f8db15110e29
071b1debd52b0cde
f7dd16ffec00c3df
11e2fd19f43ee301
e805f70e43e8f00d
04040f22f5f939ff
1af10bd809eee9f9
0ee70c28dc05e1fb
f5bcf30ae8ffe82e
fe15df0f072917f9
dbe921ecf700df3b
2c27fd56fe1501fe
03ef16d45310bafe
db37fb03f4d90e12
b9eaf00b0eadeac0
231b400342fd391f
fa01f9042c0dff18
21260e0ff42d1613
fd1732d032f8e1e7
11e2fd19f43ee301
e805f70e43e8f00d
04040f22f5f939ff
1af10bd809eee9f9
3105e623040fe30b
05ec12051528d508
05e3db05f4161c39
b8dd01ecc1bbf5f5
f305da13fff1fde2
f4e900bff31ed701
e0f61939e93c36ec
29dcf1ebf901dc22
2f17f407c31d560f
e7fcdc0df8120cf4
fef810040834f011
e70f32f322d4d50a
f4271e14d50f1a00
bbcae5d84802f03a
182a220ed5060e3d
f4f303de1ee20317
3105e623040fe30b
05ec12051528d508
05e3db05f4161c39
b8dd01ecc1bbf5f5
1e0a0a0004fe03dd
ea0a0df8f1bae4e8
3d2cf7090df63251
291c000a19eae530
dc030415de322e29
07fafefefdbbddef
3e4e07fbdb1609ef
d9fce4e703081018
1b3b0a080efe1417
f9f922200803d913
1e102919ec2822f6
daf01bca0af1f902
18fdf150e80f28c5
25cbd7d9f6080de0
fb0f0b25ad0311e7
e0292cb52d1ef8f5
1e0a0a0004fe03dd
ea0a0df8f1bae4e8
3d2cf7090df63251
291c000a19eae530
1e1e182d0a052d03
cbe83ac120cbfb02
1c0b23021a1b052e
dde1e104141b1df8
0fcb060de81a18f7
b9c500e7000c12e9
0827e713be181ffc
dfe601da05eccaf8
3adf1a031df337f3
06cb47fee7c4ec21
1508f30def32ecf1
f0ec00c506fdd9ee
d5020ef1bc1a2d22
37020fdd31f3cf11
0afdf61106f324fc
18f5b4ee20f8073f
1e1e182d0a052d03
cbe83ac120cbfb02
1c0b23021a1b052e
dde1e104141b1df8
0c0eea58df36ed2e
02ffd0db0addda1c
2b0af60cfd082ddf
bfb31b0cfd30dbfd
0e290c26ed3b1232
e3ec08e227efecf7
2d0006f3cc151616
c81d06e71309b62e
f3010c221f17e6e5
ecd90f052be7e404
f1f92ee6e1ee23fc
e7e0ee12cff1f1f5
e509ff22fcda15d5
ee0b05070ebee50d
d73a1c2f0a1b0a1f
e4282fbb2ceb0c04
0c0eea58df36ed2e
02ffd0db0addda1c
2b0af60cfd082ddf
bfb31b0cfd30dbfd
27f7de401d172bf9
10f9da050d1911ff
031ed6010a00411e
02fd14ca0ce9e1df
2615fb2cd30306ed
cbf4c7e907edfa27
03211fcff513fcca
12f7e1a9d2f6e0ec
2b10ef1cc00bebd8
efb8dd0c0cdee311
291be3f8e9341e03
f7d544022fdbf110
ebf4fbf9e12bfa08
f118d8c201f4a8f7
25f00436dded3807
e905e904f7ea12d6
27f7de401d172bf9
10f9da050d1911ff
031ed6010a00411e
02fd14ca0ce9e1df
0ef2152f1dd80817
eb17e3cae908f4fe
05241fe4f91121d5
e41001ef1dfaca1e
ef09031dca0ae6f1
f0c7cbf907180bf0
0e13dc10031e31c3
020effdaf7b6f4c6
25ec1d3201183ded
05f7fb160ca7fc14
2914f61d94eb0ee8
c8dd27d635e1f3e1
043203fcff240c24
c301f5e400dcc8ed
fa3be922ea14f6e1
fd081d07e00bcff9
0ef2152f1dd80817
eb17e3cae908f4fe
05241fe4f91121d5
e41001ef1dfaca1e
1a17401cac130703
f40bfae105dad414
04f711f9ff1422f9
c9ed053029fee0f7
fc53243fd416ef09
cee8f4d7ef04d40d
eb2bc024f7ef1d25
261939e8ffebf546
1a1c0014ee1c03f0
0bdc03ecf6d3e6d9
34f0e70ee13c01f5
e704fce0e4d6eef8
36101a14f80473f5
da11e5fedffd16fc
1c25e300f60ef2e8
1523ccca1c15edfb
1a17401cac130703
f40bfae105dad414
04f711f9ff1422f9
c9ed053029fee0f7
