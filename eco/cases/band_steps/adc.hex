15da1922303deb0e
2603ef23e6481601
0fc11f04061ef8cc
ed28ebfacdf13135
26f6fbd80839fd22
da10b3ede6fb0627
fae71401121d0300
0602ed2332e41726
d7ff54ea1314f6de
17030edbe20b1110
f71b25e150003cde
e524f8c9f225d717
0403f8db03f00700
e6f01209f60a38de
33d40ad90504f9ce
f253f8de0de30c22
dce2233815e3e4dc
3e16ec1210f90c01
f0f3e01bf535f4eb
d4f5f04fe017e531
180624f426defd23
f717f5ecefe73b28
090524ef311dfbd7
cd3bf5fce7ee38f3
0cd90a0b0d072a01
def6044acf01f60a
1c0243c820f220cd
f815eb16e2dcf409
36ec5808fbf7c6d8
3414190fcee31806
0ff60c07fa091ae6
f554f7de0be20e21
dae3253714e3e2dd
3e14ed1210f80c01
eff4e11df735f3ec
c8ee401a20eef84b
ee0a2de208191fdd
20280702b2de09eb
f4bf1f01f11cd6ed
0306e70ae7300f0e
1dca2130392f0a37
ef3ed1cf06070628
e5da1bf1e8feef00
e012d520dd04f71d
20f125da4ee602ca
ee13de0af41a091c
241a18d90e08f9e9
17013601eccc2e33
ff0a2000070bf31c
061debf4e7d7332a
13e01dd41fdf1105
c8f041181fedfb4b
ee0b2ce009181edc
21260702b1e109eb
f2bf1f00f21cd5ef
ed0dd2d6000026fe
151900d40ff33a2b
f33c1d3decd40621
42e04cec0d1df5f9
11fdd215b0e5200d
eeda01fc10ecd5d7
0e101403fdf5ed3a
0a0e0929ed0800cc
2e31f5f9ee10c41e
e3f42e08f317e521
2813c619e3031232
16c2e2101ef8dc11
f4f9ce17cde8da24
0df2180c14f9e5d5
d425f54adb0c4b0b
2deffef9120deeee
ed0ed0d8000026fd
1518fed40ef23c29
f63c1f3cead50720
41de4bea0e1cf5fa
2800e608c900dc0c
07ee130c00e9fbe4
1a14e1e8d016364e
f0211ef22102c915
de1ed9fadaf7fc29
0ac50d3efa092733
ff3eeb250dd0241a
45ec2c282d1505d8
e509e23619da0615
14f605f2d4ebefe2
f027023ac32a1332
d5f0dede1516ff09
2717e1fad6e023f2
25fc01c511fae2f3
db20eefa0de1f03d
f4ef0ed142f2f412
28fee609c902dd0e
06ee130cffe9fae4
1b13e0e9d118394c
f1211df02100ca17
571ddbefcff2f7fc
02d9180e091035cf
f128f50ef11d050a
14f431151835e9f2
0e0bca000107120d
22d9f8c8330aebf2
36f207fc34383e0e
21010dc414e0013a
ecf0ff11cd0f0717
08eb04df2330e1b8
0a1ffd0bed3fed34
02c0e20222f0e3ef
bf33e306fbdb0f0d
fddf15161123f9e0
00dff742f2cc0f12
22e842fc2910dc02
581adbf0cef4f6fc
01d9180e091034cd
f328f60ff21d060a
14f332131a34e8f3
d0fc1adecb310936
e3cf31f30dedeeda
0bf6122bdffc2928
21c700e3180be0ca
c908ecd6d620fb27
04c9f900010112ce
f649daf9edede8d1
06d829060c2fd836
2df7fd13ecf20a00
091c1bade9cfe617
1d0ff707e9b5ff24
2ddc3ff01c0502dc
10180d2fd51c4deb
0df313e91414eed5
00f0e7fdeedff921
d2e522f10afb0e0a
d0fe18ddcd320b35
e1d130f10cededdb
0af6132adffe2a27
1fc6ffe3180adecb
fd22d905d91c2212
e3edd8daf6e9e2e7
4b0bdd41ed604624
eef7ef1340fbf526
def6d9f8fcdaf72c
f4d018ff30ee0702
0c38b1e90de71f15
2ed1e4dc181630d6
edfc211aebf71909
35192a160dfe0b06
0307e9f7f1e01821
e2cc06052bf81c01
ec1517fbf4e7170f
15e94bf114f5e9e8
110ef35ee5d11f03
1bde14e30b15eee0
fe22d907da1d2311
e3eed7dcf5eae1e8
4c08df42f0604722
eef8f01440f9f727
ebffff2ed0f7f5ff
fc060204dcd7e503
0d06ed0da7150a07
fed832e32b20dcee
f7361323f1033df8
cdc928b3100e13ed
e003f90ccffd0a42
e8eddde011ecebec
0620f8222ce11fe8
0ac115ea13f305fa
d5342fc2ced10b22
48312ff240e2d7e5
fb0de1dafee9150b
dff329fc11d7f2da
0205dbfb2bfeef25
d0dd29e91e13ff03
eb00012ed0f9f5ff
fc070304dbd8e504
0d05ed0da8180a06
fdd831e22c1fdcef
1119e5eccffe094a
25ea28fb0e0be4f3
0e01ce03ea1b2a0a
06f015c509d8f92c
1a22ff0b20d60033
ee15f8f7261615f2
08ebf427d20a11d5
f9e70d2829efdb03
3f1d0a2cc9d73bd2
4dcd2a013a131501
f34bf50103ec1e25
19f323be08eb13e2
ed0fc305f0150e28
14f2dcf93420c9cc
2430f9fc1a08f821
eef8ddc9f4cbf1f3
1218e5edcf000c49
24e928f90f0be4f4
0e01ce05eb1c2b08
06f013c508d8fb2c
1410263410faf107
e8d6fae11513d8fb
f6f204f8d0090b22
e0cb4418fa07cfe0
1e47fa1fdf103920
f5dd0002daf40827
0a060818ed40091e
23e132011f0edbcc
0ef903f80cfd1c16
03eb1a223cdf08da
e80b055504d9c318
ebfa44e05054f9f3
f407be15d30e23f7
07efe4001ee6df21
c428d635f7fc190f
f1ffeefd22e2f004
150f283310faf107
e6d7f9e11612d8fc
f6f304f8d00b0d22
decc4415fa07cee2
12161e37fecaef2b
0edb1fcfeaf9e811
e6f31f33f01917fd
e1eddeff1d23a305
f2271325d9050013
fbfb301b03e80ab6
0613e309f4ebf813
e7d1e6f317e6cfdd
0518e0e12033d805
13e920b324d1e4fc
17f9c9def0e2fc02
1b082800171eeb26
f043d80398fa1612
e4f2fafb28dbcff9
1a0ee62ef737f715
05e410ef2233d3ee
13162036fccaf12c
0ddb1dcee9fae912
e6f42032f11917fc
e1eede001f22a308
dbecfaeeee000c47
010bdc30062efd04
223ac800fd20f1bb
e1f90eed1ee5c1de
f00e104dfaf612fd
f0f2ea243803b3dd
fc18fe3bd8042a32
04eb050719fbe6fe
d70b1415ec23f813
f69822bd49f7e824
2516e6110517110d
17d423d41dfcde12
1925f61506010d08
ee351f18061f01fd
2311f42d090cea13
0fd92ed5250004c2
daeef9eeee010e47
020bde31082efd04
2438c802fe20eebc
e1fa0ded1de4bfe0
162206ffec132552
13df2df1f416cfe0
0e25cb05e5f004eb
0ff3051c151d16bd
f62c1528ea0f35ee
0400e90a1e3f22ec
040be62beb18f70f
efd42e2d2e0a1f09
3527ff2bf40c54e5
021218d40400b708
f0dfe3fbc6182dde
e8f7eefff8effffe
140f062cde070e2b
fdb9250b2de1f6f2
d10f0c37e43afc1b
daf8f5a0e6f1f00b
172105ffed142850
12de2ceff516cee2
0f25cb07e5f104eb
0ff3061c161c13bd
f5ffe6bef2ec182d
15e1e9dd0dd2bae6
e5fa2b0b0103e41a
06f91efe1dc2f8f7
f327fa2be5fcff23
e6f320e008ebb8ca
1805f6f6edc436fa
d4ee18c8d7cd102d
f21edde7cdfb12d7
dcf614d83df20a1f
2c16f05205f6072c
fef4f10f180403d0
0f04f514bdf6121a
c2ea2ce02f1ff808
eb260e290f181b00
29b6faed17e6d11b
f5ffe3bff1ec1a2c
14e1e8de0bd2b9e8
e5fb2b0a0103e51b
06f91efd1bc1f7f7
ea292e2e2327ddf1
30ee27201822d6c8
21d7001bcacb1809
06e12cd90200e0f5
c3db030af71a43d6
02f712cd19e312f7
2e08f127d31d3b09
06030eff1cf7fdd7
da34fc0fd5271f0e
d4cd0a20010ae519
17383c1debda14f9
d102e7012af1f1f4
2f3be61fe81d2717
07f114c02cfdffce
1f11e60603f4fee2
dbdd37f4f6d1fee7
ec2a2f2c2426dcf2
30ec281f1922d4ca
1fd6011bc8cd1808
05e12bd70200e0f6
25ecb7fefaff27de
f9d1ebf62bd0c7d0
06f2170e0e321b12
02d60ae6ec14c6d4
ef13dde3f7fa1ae4
fdb7fce9f3f405f2
d2ff2236e7100e07
e52700e5740b23f2
e72ee310023203e1
f2db0bf4e710f3e9
4400ee14df11fffb
d9e2f4eaf50fe8e3
0c1af617b4f5da09
15e4f5e0222809ff
3728f925d4094cf9
160a1fe60acbbfed
24ebb701faff25dd
f7d1ebf729cec6d2
05f2170d10311b11
00d609e6ec15c5d6
0124fa0db71e1fe6
00f41ff3dde7ee07
ea060e3c363d4709
fdd524f13021d82b
dd28e414e4100c02
e5e2fb3e1cd501ec
eb08fd4dd208221e
e7f4f4d8042928e6
0938fdeaf9f1eef2
f92c00ddf0dadafa
06fa2d0bdf26fa10
dd09dfe8fbe402da
333ae72cf7e01ada
dc0011f423f6f0db
fa2cbf0dbfd01b13
dcf6ffe722e8b7e0
0224fb0db8201ee5
00f41ef1dce8ee08
ea07113c383b4706
fcd523f0311fd92c
2813e834faf909e2
12f5d71613f2f3f7
fdd0f31ee8120e09
d2da0be51e2fd416
09071724e6342f2e
b90310e5efe5d9f2
06fc1f1f02f62d23
3614f5e42ef10702
fd2b02e2cd020912
f5e635de14112833
e5f3d908de00061d
e6d1eecc0111e0dd
2329e917d10adc43
dcc31609dbf6fb3a
f11bff0de23d24f1
f8c70be70bc896fc
2911e935faf908e2
12f4d81812f2f2f8
fbd1f41ee9130e09
d0dc0ae5202ed518
ed400639fd3c2df5
29eb1dfa1ae9e5e5
07022213eaf511ec
c8e63110f23a04de
efe7d70fd5e3f8fc
dc1cdbfe37f7a9e1
f646191af7f82304
e50312fb2612e20b
fb21131bd610fd07
d2efeccd180cd216
06edd53d0216e62e
daa4fdd80ef90100
f40c0adce7400e30
fe2732ffedd6dafa
0d240c07f52322d0
c8ed06c104d80112
ef400838ff3c2cf4
28ea1cf919e8e4e6
07022312eaf510ec
c7e8310ef43a03de
25d4fa2eec3625fd
02e01a060f0d1fed
fc0fbcfbfa07e0f1
06ec2afd10c5140d
081f120f021e4138
fde60f02f30dee0f
df2cf922d3243af8
f7c9fbdd2d45e8e2
2f11f2fbdded18fc
e1f6e6e01bd813fb
184a29eae31815f1
eb1c01aa17fccb26
fc030ff81712460c
fa0712cbf6ca2012
19fb0df7e5cd2915
dce7e3ae1fdbc9db
24d3fc2eee3625fc
01e01a05100d1eec
fc0fbbfefa07e0f2
05ec2afc0ec5150d
0325f2021dfd21ec
07f513da22efe3dc
25eee22d200a0dc2
28ffeb0418efe60f
de08da3cd7130411
261c0e072dd8f4fe
0456f733ee0939e1
f7f30516fcd4ea0d
3b022ee1f0dd1454
d6e103c9fcdfd8ea
23280c1cf4fffecb
d2dd1a0231eee804
29ecfe27ec3632f6
bede14d23f00e6f5
13000c1df2c7fe22
1fe8c9fef9cf11da
0424f3031cfc20ea
07f411d921eee1dd
24ede42f21090bc1
28fdeb0517eee710
1f342e191f1e5114
e1e5f1c803f811ec
1e19f13aee41261b
07cbead9ec07d223
f71f22e8e30d07f2
06040ef13cf3d11a
1f2a09edeb071722
3397fa07fdebf1fe
1805c313e8fd3213
da3af1ebc0e81808
f3df0d22e01211db
e9ea18f309f6fd09
1516ea35e2ea3f0f
f91315fb31e5ec0e
38edf252c203040a
ee0505201ced25f2
21322e17201d5211
e0e7efc903f810eb
1f18f33af041271a
05cbe9daed08d424
2602c82c0d273cdb
f5ba12e80b02eefe
2410d31cef2416ff
0b0104ed1ef6c92b
0cd6ff1fcd0f2400
bf00e7f402031bcf
2323161ffb1a21e9
2ef7e6fb0d14dace
08224d2af807f0dd
eedff7fdea18e2f0
f817d6d10418f4f4
da431414e7f6f3f6
ff2ce43ae71f052a
dfc5dddd29ede044
02060e27e53ced07
f5f3f9e345f3bcd8
2601ca2e0f263bd9
f3ba11e70b02eefe
240fd41df02416fe
0b0104ed1df5cb2d
261f0829c4e82c30
03f301de3ff1141c
2735e62bc7d74df7
d340ff01f3e2ba01
fa30e703f7262e14
09c5eec5f8ead03f
f1ff0d200724f500
d1e8f7e82ec0dae5
ee0ff73b13f21be8
e7edf111f703f7ee
faf0120eef06d116
c3fffdf8ffe0fee9
f4222433080f1f25
f23019ece3f0d715
f80fffeefc3104d5
c4da0c1239f81917
271e0a29c3ea2d2e
03f300de3eef151b
2834e82cc6d94cf4
d641ff01f2e3ba04
30070df6c418fce3
eaf62d05fdedc61e
351bf81ec4edf7e0
090127eb13dddcf0
e118fc2bff130f0b
fd0ce9d8dd15d5f3
2910e54e15eb0e2f
0be81efd2dfce2fb
03170600bd69d716
ce28ebd4e31efb00
16ffe7dd021d0ef5
d1f0bbd1faecd205
25220e1b0b2d3b16
01040d0f3affbe03
19193421ff0e01dc
23c5dde404da001e
31050cf5c51afbe3
e9f72d03fcedc720
361af91ec3eff6e0
090126e912dcdcf1
ff15f1f60ae00ac8
dddacfec09fbcadd
38eae322fa05fe1e
f1f9e8f917aadfcc
16293b15e5081a12
450ef90229eef2f9
1fe3e719d83421fb
0d0508dd0ee10202
231b0e320d2318b8
0fd9250cffffe11f
0ff2e21fee0c1ddb
d8f8deb117f60efe
4e35bbbde90a2a20
dbeb02d4fc060cfa
12ff3721fd2f33f7
08e8e1d5f707f41b
0015f1f709df08c8
dcdcceee09fbc9df
37e8e423fa06ff1e
f1fae7fa14a9ddcd
2e1b3101e31e0ee6
14fc280e0ee3fc13
1935ec2ae50b58fa
0f0ae2aa3ad1d1e7
25c3ff2203ec1cfa
00eeffbefcd3eef8
1e1c0f3ff71fea10
dccdf8dd0dde1a12
2bdd1524fef60704
07f1d4f6ff06b33d
04fad201bd181a27
f4e307f417fd0df7
382306e9fafc1aec
dc17e20704acc81b
11140d0a15dcfdd9
0de01d19d2ecffd4
2f1931ffe41f0de6
14fb290d0de2fc13
1b34ee2ae50c57f7
0f09dfab39cfd0e9
1336eaf02219fedc
07f9ead00bf6e82b
0a1d10e90dec3124
cdd6e6edfdf7ce04
1c06250eef373916
eae8110523ccf7e9
09f0191eeb2126de
08f206c0ff36b8f1
200afa0716381601
f3e5ebaef4efec1f
33d802fbe3cc0beb
d2d81ed813cae1ee
0d3ff2160b08fbd9
ff0c02c330f2ec00
2ad62102da1abd2a
1b2df71126c10828
1535eaf12318fddc
07f8e8d10bf6e92c
0b1d0fe80dec3323
cbd8e5eefcf7ce06
192a4630cdf105fc
dc09e1381df9e305
053eddf9dd09fc1e
0afbd4e0ebddcd4d
e74c222af6013e02
df18dcd737d0f128
0e0812351e11e4ec
c5e404f4fce60026
38fdba1405f92801
ff34e91efb06cac5
34f1051319380413
e1de03d91ffad705
0dd70115f6051313
e4f306faf0b9090d
e512fb260a0816e5
f6fe1dd927d8f20c
1a29472ecdf305fc
dc0be3391df7e306
083eddfadd0afd1e
09fad3e1eaded04f
0d1e631b38122613
c4c4ddf3fab9e508
ea1f01ffd40be824
cbf6f6c4ff1fd305
192a04defe1b16ff
13f0f215e4e0c33e
2d08e716cc0e0bd7
e9e2d3fa07df08f6
fa06f608012c0bfc
f0cff2d9eb07da0c
f6eae13003eb1c18
101022effce6f337
2ae810f8c7f8e721
e90fe2e12ecde90b
2bc0f329070f07e3
db0f1abe30dcd616
0e1e631738102711
c2c6ddf4f8b9e509
eb2001ffd50ce925
cbf8f4c4001fd307
fa1d1901e30802ce
f1dffdf6fbc4ccfb
12fa050806e6feef
e535160404f10c23
0bca0f2818f5e106
c831ecf4c70dd8e5
1f33080ad6f22425
d0eaf9d209d3e43c
fc41d10d0ce842f3
c9fdcd051cee1edb
df01192cf63c13d9
dfec12f4fed3ec2f
e8250628b0402714
e5fc01d9f2d5f4e4
3bef24fb0efc15ee
fbe9dfd927cbd81c
fb1d1900e30900ce
f0dffcf6f9c4ccfd
12f9060805e6feef
e736160304f10d22
170ef92601140216
d60418c6f8e0ebe1
f7f40ff60354172f
13f0faf50518dc17
2ee025220900efd0
c700c8b809f8d1e8
18e80d20de3b14d3
c73beae3e5091bf9
15230d11f72affd6
dcfc061940f3d41e
ef35f1140ee409ef
04f2fb2e1af3ddc7
2b030b0bd90523f5
e6d61201f9f0f11c
eb262b380f6f2ed8
eefbf603f614fd42
170dfa2602140316
d60616c6f7e0eae1
f6f40ff60654192f
12f0faf50518dd19
fffd0c130b02fc0b
eafc03bad4fadf00
302afbc004181317
1bedfeec28f70cfe
dafb0a22fc0817f0
00f006d10508f374
33faec151038c405
d611d901f61ac605
1518052d01320c04
e522e7e220fcbf37
3a385a0c27f11fee
bffdd3e91ddecaff
0803f406f52f050e
1b02e2f929c8f10c
2fe7ea12c22b2e01
e3030d03e6d90e11
fffd0d130b02fd0b
eafd00bad4fbdf01
3128f8c105181417
1aecfdec28f50cfd
0f48ef23de08f920
c7f4c5f5e1d8f347
1129f0f70bff35cf
d412040f27f90414
28f5222d0826090c
dcf3f8f230d6be2e
0a0f0618f1e83732
f411eae2e2faf9c1
f6d9f6e3e22e36f8
01ff3601d2e10103
3112ff0ae20523cd
eb20f8cfdcf40a17
05134516e3f6e611
131ad8f0fcfadb45
18fd1e26085920ff
e4f1eddf06dd2717
1147f024de09fa20
c7f6c4f7e0d9f647
1228f0f70bff33cd
d414050f26f80414
febb02171b2d19ef
e1ecdedb000512ff
25ef1bf6f83205f2
bff214d216271a04
f200e61ce9fb2af2
d5f7dcfab9f7e7e2
08fb030bec010cc8
37f9100605dca40e
14271de0d94842de
fba5ede30ad7eb15
1dd0392b212a1000
f527ff0af3c50626
36ea2819d30d15ed
dae806cffbf238f4
070c120508f3f70e
c9e9f8ef15f2cc22
fcbb02171d2c18ee
e0eedcdd010512fe
24ee1bf5fa3204f2
bef512d218261b03
0efa05eafa2106e7
0ed0d6d408c5e3ee
f8f217010313defc
ef0a40f6defcfdf4
08d9fc0d110be9dc
daf6f1da0d19c7f0
14fef23aef3cffd7
d7d20cea0e0e20fc
f3ef3d0de92405d2
0b07efe221b61427
26221dfbfd1a7e12
bb0cddef1010d90b
36eb1109fe23ffb1
e917d218da14dd06
101f25123bf60ee5
d5ff0ee525c4d1eb
0ef905eafb2105e7
0cd0d4d606c4e3ef
f7f217000413defd
f00a40f3defdfdf4
faff030b2d341fda
e00404e1f4fee0da
212220e1ca1824fb
ecd7f5fdebcad8ed
14c0ef02ce321d00
15e9f2bfdbe5fdec
2a36f6c5102b25d3
dc2dc122e9fdf310
2bf612380cfdf5ec
c71ac605efebf306
fa17ed112dfa1707
fbd2f8020b050917
1bde0d31cd1d0bd6
f126e1e41907f7f1
0eff1149ce40dcc6
eafcecdef80af251
faff030b2f321ed9
e00503e1f4ffdedb
22211fe0cb1a24fa
ead8f5fee9cbd7ee
251b1f48e41112f7
f1f2d9250effefd8
35df0a0c0525110b
0316d10be5f2fbd0
0f002633f72b1f0a
de1105e8e5f8173c
330802e8ee391ac3
1135ff20ffcbff19
18d20d41e73607ea
ef1109f00c1bfb0d
3c0423ed02232426
f1d9d3d4eb000541
d028dd09e32513c1
e405c7e10bd9db07
1321f6f74a0dfcb8
dcf30adffc31defe
26192147e51212f6
f1f3da260efeeed9
34dd0a0c0625120b
0416d20de5f3f9d0
e825f909ea170be7
d20808eff9fd1c10
320b38180303fd02
b6f4f736e2ced20f
11e328351f372cea
23f518e105eceefd
2eebf1191b023cfc
b510c5cfdd0de837
13ef15e0fa0537e2
ede0ed12f0df011c
27f926f4083047ed
d0fa24ac39ed32f4
e81119e22b2df008
3100e2d00605130f
fdd30817ec180df4
df12d30630e70d2c
e926fa0aeb180ae7
d20908eff9fd1d0f
320939160302fd03
b5f6f936e1cfd311
0b1413fb363117e5
f811f9bf00030205
42050003ef4f0df7
ffee1805f8ded910
0d121129112c29eb
c0f8c8161e240713
14d5f734e50fdde9
f905c20d0b03f321
0506f40b1a162da9
06d9bdf3e2b61122
14073137fa32c500
e812dbe22631d227
19ed33f7160f0026
13f90d06f110ce1b
26bbf2fd1108252a
cc0b180c08d1f60a
0c1412fa382f16e4
f911f6bf00030205
42020003f2500df6
feee1804f7dfda12
29ec0904f40df6d0
1a25f4dd0c0fde1b
eff93c25293413dd
ee0df9e53bdff90b
faf102fbd80a28cc
e1dd28020de5bc23
48f0fd20f93fd00d
ecf0e60ee8040ff6
08001ce9ea2d0dde
02f6f0dfd409eb13
20090a0621090e09
b5ffed0ed8c7aa24
2cf427dbf11c0bfd
ce209ed0ef0d1d3f
f619eafaf92be41b
0211eac7c50fffe8
28eb0904f40ef4d1
1c24f3dd0d0edf1c
effa3d232b3211dc
ef0ef8e53addf90b
1a2c01ef170def20
e1eecc030a07b4f1
1beb1c2621ede6f2
df0025e71103ed10
1803300efde1e3d9
e70edc07dce80ff6
f0d0cffc142131f4
dafec9fa18fbfc0e
39ff23ea1e1f0aee
c31df7151004fa3f
e018090d22052feb
e706f7ff0bcff329
fdfce8f4151524da
112accd5f2c3e705
1aba2f2cff22d7be
efc8e9bd2391fb02
1c2b00ef170cf021
e1f0cc050a07b3f4
1bea1d2521ece6f3
df0124e51102ed11
14f0ed1d0505def2
db12eeddf707eb35
cd1a2ddde23a17f2
ea14e31104e0d841
03e50e271e0e00cf
0c1b07dafac7fb2b
26fc0f1f393d58e2
0606060fdd0627ec
1de02302e909f7fd
c7e5eee103c70f2a
2c183b25eb1bfc28
fd0902f5eff7db27
2af026eaf01b4410
d60ca6dedd220cf5
092bf4c4190b1908
d72a0ff51003292b
14efee1e0504ddf3
db14eddef707ed36
ce1c2cdce43b16f2
ea15e41203e0da42
e83bdc11190d1c0e
d80ae3ccd9e5ec05
0be200d6e92e38fa
0110e3eef1fa181e
fcb63715f62ef4e4
f9fbe4d3fbf1ea02
1af2380520340dba
e2f4cee8240303d8
361727e8f4f0141c
e712e4cae5d70d23
0acb2820f31bf900
e30a0a24e9f10e52
0200f79909c727d8
d61225e6e7c60706
1a04001bfe15efe4
daf1d3f0edece237
ea3bdd12190c1d0d
d90be2cdd8e7ed06
0ae2fed6eb2e38f8
0110e2f0f1fa191d
183a20dd16fd0e09
d02909edf1b8fce1
08ea27e9ee0b16f0
ef16dedceec5ee0f
e8d306fdc428fae0
f50ed8fbf6fb1b0c
3af60716fc3109d1
0713ece0db0ff805
00d6222718e9fce0
10fac707e2cee629
3a4a43f805cc45e8
fbe727ed04072e23
e2e71e1bf80fe0d5
de2e121ae4bcd514
24fcdbef131304e6
ae0fcbdce6f0f506
1a391edc16fc0f08
d22b08edefb8fbe1
07e927e8ee0c16ef
f016ddddecc6ee0f
15f72b0a05f5f1d0
c50ffbb416f7fa22
eef1f119062d25ed
e7ef1a11f6cffe14
1c0525001e101b08
1508cd3f00e31d0f
17d7e5130a1002fd
eb0ddfeee01710e1
1bc9f7e5fee21006
0329d5d1c7d5e917
160510461131d917
bcdbb60d0700113d
b6e724fa1d19261c
c51afb0e05e9d641
061604fdf02619af
cbfcd019f2ee0330
15f62b0905f5efd0
c611f8b516f7fb23
edf1f219082d24ec
e6f01a10f5d0fe14
07232bec29ffd713
c821fbff11ebbe09
29f824d9264201fd
f83dc7fdf5231759
20ea1efa0328e6cf
eb13ef1be0bbee33
f900210ef8363312
f0d123f22406fe33
faf90702e316e3dc
02e8f9c3e80625f4
39ec1c090f0e4ace
00f9edf0b4f5fef5
01f30d270f111014
ec3de0e0df16143d
10cd2effef2f24f5
e7f80b0f09050afc
08232aea29fed715
ca23fbff10ebbe0b
29f623d7284101fd
fa3dc7fff6231a58
e1ea241ff2f912ea
06faf8d91ecf00da
4ff93d0b052f0d13
ffefe21908f0f20e
f810d0f8e70ffccf
ef10c5efe3f5e542
3b27f4f83129dfdf
f2d9de48d907d42e
efab0f120439f5f5
c30cdb13fef5110e
101402102009efee
fc11c528e4eafef2
0a2405dd473b22cc
02fdcf26b9dc0ef7
1606ece2dc132f08
1c2cd7f20303f214
e0eb251df2f911e9
06faf7da1cceffda
4ff73d09072e0e13
feefe31a08f0f20f
2b0436f5e41626ca
00fcb0f6e6020a2a
66da09132dfd00da
1a01f0ebf2c01112
06da04c11623f1d1
07fee30ad9fbe44f
dcf93d03122026f4
e408fe35ec22e5f4
e70628ebfd380819
f502f9e81bdfc60d
41e607d603f8f2fe
01f3fa17f8cb0903
2b3a1cf3ec0be8f6
eae8010ee7e411f4
21d6f8035d41f3fb
44efefe602f9e6f4
2b0235f3e51724c9
00fcb0f9e6030b2a
64d60a132dfcfeda
1a00efebf0c01112
09fb2ee33e132e0c
ef02efdff9000f24
f21029e818beecc4
e8fee301ebfee3dc
0ce501d7ff3d1517
fce30013e1d703f2
fb071ad4e450c616
32e8ccf0fdece426
3205c2f20f090a06
ef04ee08ff160b3e
0fe812050532b6e7
d5e1faf7cdd1d629
21d330f120e103f7
f119cee6eaeed50e
09f9f6dd1e392ac2
f914c41813c0fb22
09fb2de13f112f0b
ef02ede0f9011023
f31128e716bde9c5
e8ffe302ebfee1dd
1d290004fd50fef2
e2e11a46c9f1e227
260022025c01f6b4
0a04fef60df30424
200f41e5f733e2e5
0532f53ed0dbf40a
2ef71ac61d09e8e1
f902af06f7e6e9f4
d9142f080c13ede5
d51e19f1f201c810
d7f91fdc2ff71531
11fc10edd7000c08
24de181d121224d5
ef17e8f3fedf0909
301430e6ca481513
1e19f802101b0d10
1f2801040050fef2
e1e31c45c9f3e328
26ff23015cfef3b5
0a04fef60df20524
fbe203e4e227f3ec
c3f10aeb22f6e314
f40040eb383d15e9
e0f8d7060dc21513
18dc22e3113023e2
ea13f426f9ed20eb
04e5eb1b1f0401e6
e2f2ed19bed8d0f4
0b2906fe14f3d40a
fbf3bfeacd2a1209
ef1308c6091b0cf9
d3bde404fffdf42d
fdc318fff3f506b0
1e0bbc06da03ee1b
d9ee1dd8251d3021
c926310fd4d22d2d
fae202e4e428f2ec
c3f30aeb21f5e415
f30040e93a3b14e8
e0fad7070ac21512
fb1327111af4f9f3
e5f7ed09ff0229fc
101409d9141eefff
1dcede2dc9f40017
2e132af012170cf5
0028dce403f32a0f
43e72bf2252cfbe6
fc100627da0c15fa
24ea12d5fbdbeada
143810e8f6c4af49
db0504ef0e1c53d8
f2c8d10ce5dde3f8
10c7f6d1fe2adeef
1beaf70ae8f3cf20
42a610fc433be901
fce0e6f710f8fe0d
fc13280f1af3f8f3
e5f8ee0aff0229fa
111308d8151eef00
1bcde02ec9f60117
070e291135f6f120
e315e4292a0024f6
f4da0bf9f10942c5
e80ce15bfdbee1d1
1fec19162a0309fa
ef0de4f4f0df0238
ef1b0fe521310bff
eb42f60407ddfb11
e7dd14f7fb2ee613
db30c5f0cb0be42f
f7f708d322d3050a
f2000908e7f504f9
1d17e32b181ed5ce
f3ddcf48d5c2073b
093211f70cf806dc
f7e20720c8f20449
080e2a1034f5f320
e416e52a2afe23f5
f3da0bf9f2093fc3
e90de45cfabfdfd2
09edebdef6f301f2
f000182adef03849
0a234804f5f018ca
cff7e127d40ad514
170713e9fef3160d
c922c038f0c4ec22
ea030a09fc0eadf8
cb4ddddd05dee623
0ef037d22e1e2815
2cede90901c3f12b
1b2d13f5f405f009
d904fd25c00df514
fee9d7fb382003e2
1108ebfdf7e211f9
0af908193e0b071c
3411f61cc9da191e
09eceadff6f300f2
f0011929def13a47
0b224801f4f016ca
cef9e228d40bd615
06075e0c192b2cc0
05f4e6fbe709e01d
dee2f21c07f7e0eb
e536f3f4dccf1f1c
35e631ce0f0712ea
03ff1609e9cbf4e9
23f610cb1e0ff1d2
f6f6d316aadc0eff
11f337dbfea920f8
ec12d336e4e40b19
1e2c30e5ff13f70d
e3032c16e9d1f227
0538fdee15f504e7
16da1406e5e92bfd
11beecf0fe52f8e3
16300008f125f9f0
06065e091a2a2abe
04f4e6fce70ae11e
dde3f31c06f7dfec
e737f2f4dad0201b
cfdd05f12237ebbb
27150a0ee0e3ef25
e9d200d8270161c9
07eabdf5f2ec081a
1705e6dc001dca01
d014e20edb0206eb
330519ec2fd8dbea
deccdf02f107da25
03f101adf5f51114
d9f9f62af1ce1404
f7f81f011b2ff2e6
fb11bdd4f31808e8
1f19ee121c0c0bd1
e93fd947dee53e00
ff2af3ff162211e7
e32df313edf5f1fe
cedf04f12436e8bb
28140a0edfe5f026
e7d3ffd827005fc6
06eabdf8f1ed091a
fce430e716ef1d01
000cf7f9d5c9ea18
1dfafafd56391cfc
030ccb05e3d5daf2
d908edc62e07e7f5
c112dd1cf9f00940
0bf8272fd4eef8b7
f13de734cf02effc
22e9d4e1f841fbcf
de1cf5f8c9d8f304
052206d909f3fcc0
2c01fa1022172500
f90411cc2213f2fd
d0c3d403f40b3cf1
faf9d1ef311203ea
f017c21fea1916fa
fbe52fe615ee1d00
010cf7fad3caea19
1df9fafd58361cfb
030ccc07e1d6daf4
e92705de3d1b1ee6
f825a120deed033f
120309cbe8ffb518
0b21def8033cd416
d5effbe12528e2ee
16260a1fe1f3ee1a
15e0140c4805faf7
ddf6f00aaef41cef
3232fff201fa460f
12e7fcf8ed150404
fecfe5e0244619f0
e9e5f70ffffa1d1f
16170af3db43f1ee
d733eb18fbdf0f33
11df24c33fffe8ec
e411fcf2f30e091e
ea2804de3d191de5
f926a224deee053f
120307cae800b61a
0c21def9053cd517
fa37fef1f50ffa2b
061e1f31f5f0c111
fcfa0bde6d0ffbd5
def0bf13eefdff39
fddfeff415dfee1b
ed1ef5f0f60d4815
10e717012410efd7
c6f4db37b6ec3208
0d13290443f618fc
2635d80fe8cbe81c
0ae114eae80afadc
f21fe20d1401d306
1fe411ee3818f3df
2213063cf7cd05fc
0e4cce18f9fcdee9
ec1bf038e7fafd1f
fc37fdf2f60ffc2c
071e2130f4f0c113
fbfa09de6e0bf9d5
def1c015edfe0139
f0251e032be0f9e9
181efc19a5eb1823
faf834d621ebb401
d5fdf303d612ee04
0fdb2bbcf5f230e1
09ea1b18dae31d21
0dfdedd33314e3f1
ef023245f7ddf236
f00902d808e50fd7
1e08d6daccd11ce4
24e203f60c254fd1
e437d8ecebf40dd9
ffdce5b506f3f9f0
f32df2f9fcfd082c
352b2919fd240102
f203e718f5e01f00
f1261e022adef8e9
191dfd19a4ee1922
faf833d420eab404
d5fff303d713ee04
f7f41ae306f21fe4
e1e600d6d00b2102
1119ecf1010f1ae4
0500ff31db0b021c
000e2313fef9250b
e830f1cea61afc16
e42509f7e70ed111
f010e61aedfe2b2c
f9e900c9344deddf
141c0746fb0e161d
2aedfcccdad9cce8
e0f81426f3ccf40a
071938eb3b1f0dec
f13d0832bfd6ef19
2505f9f143ec0912
2152bf17ece21813
f6f419e206f21ee3
e0e7ffd6d10d2101
1219ebf2020f19e3
05000131db0d031b
18ef02ee2c051ff3
04141621f6cfd40d
edee08e33fc92004
0125fb09e2c802eb
21e125d11016de05
d037110dbddd1d02
0006ea1229c20dd0
f6062616e003ff0c
253011c8ef28f5c4
0af2f81ddf0f1002
13022d1a1a05efc2
cb2dcc14d1dbeb28
bb06fbb5eef7c4d8
1325ce12fefd44fc
faf11ce4270b24f3
ebcffe00fa1335f2
18ee01ee2c031ff2
05141721f4cfd50f
ecef07e33dc72003
0225fc0ae0c901eb
23d6f8ee1de60d0e
f3233c27e2200df5
f60d09ef11e0e7d1
06eaccebe4ebe602
250815dce4f60dd5
34f0e30cd3e01420
25dcf2ff43162deb
dbfe1917d0e2f807
0be60bce40ec0cdb
e1fb021de5f9530a
f3ed11ddf94b03d0
f71cb407e3f60fe9
f227e6b2172b0410
bc07f3f1d3e34c2e
e5e40eeef2def4eb
342deb1fe9290203
22d5f7ef1ce50e0e
f5233e25e3210df5
f60d09ef0fdfe5d2
05e9cbede3ece602
1705201441e915ba
eaddfe260c19d614
fd00fcf712d2f6b1
ca22f917ce0f0cfc
faf5f7f2120dd9fe
ed20ee46c2f827cb
300e14d5052012c9
f318dbd6de210afb
dbfbe8f10f1519ff
14fafc3ae8ddfef8
09f438be29f61e12
ee08eef708dfdd0d
e5e3e2e60528e5dd
090cd512cfd45f17
f3daf5d228dd06ea
fd143209e8f3520e
1704211340e712b9
e9deff260d19d716
fd00fcf711d2f4b1
cb24fa17ce100cfb
012109301210e8f7
1706ec42b4241136
03c611fe2d0cede2
e7e60608e81a1717
f7e20eb7d808dc18
e129090fc0edf7ef
2cefedca290cf9eb
e927020ffef7e8f4
e8c72de0d917f2e9
041bf817eaee1527
4c0e12f61de504a9
024302f080ebe500
ff2e0bc80819e10c
fdf6dc0fdf0800ee
d70ce2dd04e907f1
0fe2151ff40f1d16
02210b301310e7f8
1706ef42b6261336
01c611fd2d0bece2
e6e70707e91b1716
11e52fda0cf9e908
012310049c31e5f5
e6f308d018daf1d7
210ff40014080103
1e1f26fc1af90cdd
d6320d3da907e31e
2719a90d3d0f051e
0714f1301300fd1b
10fffefa5022f5dd
0a12e815e2eb0227
0a1729deeed4f4f7
112fdc24c2f51635
0ffeeed91623f2ff
f63cfaf10ecf4113
1fffd5dcf221e402
25ddea1bef222ff2
10e42ed90cf9e909
022310039e35e5f6
e5f306cf16d9f0d7
210ef40015070103
00fd34e507fefdfa
f0f313e5e105450d
f60cf9fa4ef113bb
fdd30b06e9fb2c08
0be30eb301faff16
d9ecfc1de30f0439
ebf008bf240ee3ce
f3f81838f5fe022d
dc082dcc361b06c1
cd24201b17ef14d8
17f9133c3123f822
2a36fefcd7140bf2
fafaefc64fe8f4eb
fe35eb2e032d24e7
19b80313f525f2f3
040c0a25e317c90c
fffd33e307fdfcfa
f0f312e4e106460b
f60df8fa4dee10ba
fcd30b05e9fc2c06
26ce17d54106f0c2
1104f2edca0e20ed
1f03bdd914e5fccf
e6f80df3c1400121
e0e400edfc00e11e
ef06d13121d808eb
0cf0d6ca28fbf101
f11dfa5006d207f8
ece32a0d0cfac7f8
f0d7131dd6060410
2aed15260e1901c6
f21ed94401f5fd13
fdff1a10f00fdae2
23fbfb33d222f419
c3f9d80f4beaf423
f214103cc308eb1c
24cc15d44103edc3
1103f1eecb101feb
1f02bcdc13e4facf
e6f90df2c4420221
fe061e242c06bae1
e9ed1935fbdb1312
e2e8e8e90a27c705
c41a4141c50d05d9
d1f00ec42807eaf8
f0102628bbf6ec2c
1af80fc214eef900
ea23e005e914f22a
0ef6f8e532f512e7
3111fe09c82b23e5
d8181c0508fedaeb
e3f3c5d2f6cf010b
0ce805bf2ef909e4
06011a00ff000d21
fb0affdbdcf7e7fe
ea51f716eb5adf0c
fe0620232c05b9e4
e8ee1b35fadb1411
e1e9e7ea0c27c807
c51d433fc50f03d8
0bf701dd39fa13ef
f62dee23f1e7f9ff
eff9f3e80c27d4e8
dd15e1110bde0f04
ff0dce02080cdcfe
03100863f8e017c6
0f240beb2b07dbe1
1c04f7b6ca1100f4
fbdc129b48e7f5d3
20151f18e50e1e01
09eae1f114cbdcfb
f724e10cf2f0072d
f5f228e220d3ead5
f8e6c4f9f3fbfaf9
06faf0c91bc30126
df1b51fbe326ee58
0bf7ffdd39f812ee
f82def24f0e8f9ff
eef9f2e90d27d3e9
de16e2120ade0f03
dafb0cdc291fb8ff
130a33eabc2f3605
00f71bda17e204db
2a06fbf1ea151310
281311d831d3f0c7
101d0a3efd03fa39
f5cf0dc815d4d50b
acebeddef7f4fde5
2709d9d9260c0207
d82519e9e8fbfd21
f1f212f82a00f00b
102d0f34ca0ef7d7
bbf9e9dc1d1a07e3
b4140e300cd511fb
02e222d9ddeed6d2
1fea0513d412e502
d9fc0bdc2a1db802
130932e8be313603
00f71ad916e103db
2a05fbf1eb15130f
fc08fce230ca0afa
f20ddf2afa10f131
20fef9ffe4e1ffee
e914fe26eae3e43c
efbecfd910f8c543
e54016f3e12e5613
13f9f2f816dff0f1
1b0b2c3ec7f5f32b
2401511a3f09cf19
03f6e83fe3cd170d
e205dae40c07e8cc
f4dd0ef8fafc1c00
081707fd4ded0118
072f0b2f0c1708fa
e10e06c63af50cfd
25390804fd050c08
fd08fbe22ec80afa
f20ee02bfb10f231
20fdf900e3e2feee
ea15ff27e9e4e63d
d5ea15de3713d8f4
36031c00df1df225
fcc0f2dd14eef911
ddf9133ad90c1923
2821df0a1a0f0f0d
e4161206ec3ee20e
0de81fe003e7c402
caf4dd07e1df2ae0
f01c03b433f7d10e
fc0dfd14ee281027
1418ee050c1a26ca
e21f1731e405f303
05f81eec2df61f01
424bfcf4f91d6116
03eeffb0f01ed70d
2b1230efe129031e
d4ec14de3811d8f6
36011cffe01ff326
fac0f1dd13eef911
ddfb1539da0d1a22
13c5f5cd18f014e6
ec151f2705f4171c
ff05d80204fbebee
0023f837d9272311
072ae6fe4bf9d4ea
f6541831fd12ec0c
03190ac131dbf5ed
072ae414c32516fd
faf0c0eb260be8f6
25e8190ee0dcd8f2
0cecfee91de30707
1deaeb18e6fb00ec
fe0de809cf05bc0f
0af52df8ae401602
070f3202f9d4b6f0
f746af1d07d0f41b
11c5f4cd18ef13e5
ed16202604f4181b
ff05d80304fbeaee
0123fa37da282410
2049f8d716ffeef5
36e507f7e859fcfb
eac6f213d5eed8e9
101a284709361c0c
2fed01ca20fab501
e61f0f29f51c05f6
0cecd0ea2604fff8
17fe04fbbe0e04f6
01c609d01c180ebc
ccf4f808edfd220b
d7effcff1423dff0
171de52ec9ff10f6
c9e904fc20edeed1
cde2dcf9fa022ffb
00d4eeb60ed92901
060c2df6b9fff7e5
2348f6d716ffeef6
35e306f7ec5afcfb
e8c7f213d4f0d7ea
111a2a450b361c0b
fb0fc5e525f503d9
d831f102ff1526f1
07e8030e1ee7e9f0
10f1fe040305e73c
f406e2d00ae9f306
c4f5cc310be1fa15
06ebf0d82007caf9
fc0b11f3efebd8db
d8f5f9df40cbd3d6
251f1c46de2b0f14
f903add40dc5f423
345b0913cff21bce
e8ecf4001fe3cdfa
edefff35faf14117
10e72ce8300a1bd1
f2e5f7e3f4340fe4
fb0fc4e725f401d9
da33f102001525f0
06e8040e1de6e9f0
0ff0ff040305ea3c
ebe114e8f4f2d9f0
0b041415f23d1518
eb1b0b122bcbd313
fd1ef203f0f03205
25e8ffe12b0eed0a
15410618f42402df
350106e1fcd9ccd9
272be82efa06c91f
30c4f6fd13fa4818
25d917ddddf62810
0705e8d54e0cc0ef
1e11470feef912f8
f02dfcf6150bfa0c
eef90d370119c72e
f9f0f3f21df5b8e9
00172f4ed63c14f2
eae213e7f3f2d8f1
0b031514f43e1617
ec1c0b1129c9d315
fe1ef204eff13203
2eebdce9f1f9e8f4
e706e538d91b0513
e201fde60cbecd0b
1041262fc7f3e604
de00f2e139fce0f3
fc0514fce9d51b53
d50ccdc626ccbeca
0f23ff0fd1041a05
07f8dff8d0db372c
0719250704fbfae7
081dfafb2c16dd31
ed3ad222032e21f5
03f0f7182cfa0bff
e6f5d915f511131d
f4e721fc11b8e523
1de74820e7051626
2de9dbeaf1fae7f5
e806e739da1c0512
e202fce60abdcd0c
1240272dc6f5e605
0d2be5f411e8ecf3
0cf61a2fc6f216fe
dfffcf0f1517f4fd
e751e61fe001ed08
f8c1ecf005f3e23d
00feff07fd2ff227
c0fc3004fcf23cd1
ea21000bbd373fe8
f609e7d720b5e210
01551f25e1ff242a
2400f5ffd5f5caf9
08ec4204d1ed1a00
ff0518fb05cebbf6
14ee191f0f1c2fee
1400fdc906fe05e8
11190b30bd11defb
0e2be5f510e8ebf3
0cf61c2fc6f416fe
df00d0111617f4fe
ea52e720e002ed08
e5180bd43cd61728
e43312361b10fe29
1202db13f4ca0809
0a26230e17e00918
f014ecd2d9ffc7d5
e9321e33d8301b29
f5edf7e61929cbfb
1e03e154160d01e0
0ce81af628bd1810
fd0136d7df0603fe
efed002250f1fc21
05f40634e2fb2917
18d5e70631c1f504
e5eefd2ae72d2fe6
d90ed80424ecf1dc
301206fdedf34100
e61909d33ad41827
e63414351b0f0029
1201dc14f3ca0809
0b25230d15e00a18
fcd506f028c505f5
fcfb0215dfe5f0dd
0cca0e00faf2fb26
18ff1b13f32f0dff
f70e18dc011ce9d0
0c0e0339b8412ff9
e8f5c8ddfb18eb0b
26ed0804f1e4fa1e
f91d0fd3ccf3e504
1735f3fcd5151b05
07f6b8f3fcf13724
04ea44f6f21c14df
ead3dff21eebedb5
0103f0ebde1c3510
0c02deeff79abefb
c8230c3bb40a2a09
fbd506ef26c404f5
fcfc0315dee6efdd
0aca0efff9f2fc26
18fe1c12f52f0dfe
3ae5e9102be910cc
08e9120a29151311
13faf3c80c1be60d
2cfafc13df1c34f5
f003d5bd2fe7c609
eb1731e71020ed1a
2a08f8b41bfbe21f
05d40d1ed6f2122a
00a3f3ebf7d2da28
fe24143fe94d0501
db07e9e40deff20a
280e06eff524250d
c904e6164edb0fe6
3efd03f1eb0f201f
05cefdd7ffd0f60b
e113f1e803daf8c3
39e3ea112ae70ecc
07e913092a131311
13f9f1c80d1be70e
2cf9fd13e01e33f4
effbeadc3c01e3d9
212af0f1c5fd01f4
e91205fceaace930
e32f013dc74415fa
f219050235c9ef0c
ed1c3eefe6341715
bbf41df8040bffe1
f72923160c32f61b
2cf1dfe225f1ec33
04392d13db0526ce
e726bcede7080522
1be2f4f4ee0cfd11
05fcebe2c5d3d2ff
090a0023d2cc4330
04f6f3f002e710ec
f1081c2b12061e10
eefbe9dd3cffe2da
2229f0f2c5ff00f4
ea1305fce7adeb31
e530033dca4615f9
e4ff1abe24d5d231
ce320ab4e4260df9
f4feeedc1df0e624
0ddb2f21c3ff0920
f3d6c9e223f91006
4e0f351c28152bdd
f2d400f500c408e2
0e04eb3c20170811
11bbfdd1ff001ff1
1ef437fbdcf13109
ff0bc7f10d03fc14
d3e2da1ff502ff13
ead9fe0140e0cf11
f9030d07df11041a
16fdef02ddb9ed00
14ed1eeffb2e450d
e40017bd23d3d433
d03407b4e5270df8
f4ffecdd1cefe725
0cdb3020c3010a1f
e500d51113cc10df
f2250437102033dc
e0daf5f80904ef02
e046f6e0b52cf52c
0419cf111e0be801
0608f8e1da2819eb
0a3fe2d91ceef0f3
fad80e2009f23f46
e4d30cc413fef71a
210f33fada0729d5
f1e3f1ecf8f7db2d
0a0f3236f04d2b0d
19db0defece1ff21
27fdfcff0826e419
c005e7c1f1f8fb32
d0fc2c02e8290523
e501d51211cb0fdf
f3250637112032da
dedbf4f90a03ef02
e248f4e0b72ff72c
1107f1fe16ebe913
ff3b1e0a002d0bec
d4dbeec7ebb3ef22
f7ecfcf802091409
cdeecf02120ed9ef
fafbfc2421f9c700
48e5e82b34f6df24
1e2d1612f4ec3b08
040d3b0cec03c100
f7ec2c3de748dd26
29eddcec05e9fce9
f3140322fd39f619
de1afcd413f4fa15
42fe2f09ca3f0bfd
f1f9d0e515e3ac21
36081dead00c0e05
1206f1ff15eaea14
013b1e09022d0bec
d3dcecc8e8b4f022
f7ecfbf803081408
12d3c6ef04f1e5fc
fe27e816191d2b12
e313c7e1fb2fef0d
f324010eb73b4e19
f30db2ff1d04112a
362d1913eb2d30c6
d207edba23e0be01
f1f928f4090cf52b
0e09e4f4f3f30700
fd35220008421e25
e807ebfdefeac5f5
2ce60108002ee5f2
15f713d11be22bed
ecd0e6dbf717f5ef
efe915022be1de4e
081d2917f416f90d
11d2c5f104f0e5fd
0027e8171a1d2b10
e414c6e3fd2fef0d
f424010eb93d4f16
c1f730f311ccf8f8
ef09430bfa2b19f8
f8d7e3031bdce602
08fa12f6026914db
0ff911d7041f1e19
06f70f120a2705e6
07dbd4e7f6aff5e8
fbf3dd1cde211811
d403c7e463ed04d8
1832f707eb0c30f5
120bef040b2cc5e0
22f442182a1019f2
1cfbfae007fedf00
fb1c54e424221b0d
00fedb261520e63c
2e00f931f326e1ea
c1f92ff10fcbf7f8
ef0a4309fc2b18f7
f7d7e30419dbe603
08fa11f5066913da
e6ee12111a0ef30d
24f10de3061c0de8
ebfff8f3ef110135
f50c09fed33d3cf3
cef3f2ab08da00eb
d6161eefeff227f8
edfcb61519093015
22fdf9f3fdf93307
c206e6c018e8e0ca
e9e32c3a0e06f0e2
fce8e6d304d7dc0d
e220050ef333072f
f8e3f7f7f0d1fffd
1520350f085af4cb
10ecf1153a9ee7e0
f3e724f920f347e9
e5ef13101a0df40d
24ef0ce3071c0ce7
eb00f7f3ef120235
f60d08fed53e3bf1
d71fea3ee8d8dce3
d8fb052f201907fb
faffafc8da09e30a
4bf02a61fb0ae406
25c43202fbe5ce06
280c14f3e9031802
fc1210fa18fb031c
f301fb10b4261b18
fdf7fb4415d803fe
312d2804263202f8
24fbf4fc19edae00
f0fd0f27e426ffd8
001fd0f42be3f20b
1b261509092618e1
cfecbbfb13bdf318
001e220a08fff601
d820ec3ee7d9dbe5
d8fd072f211807fb
faffadcbdb0ae30b
4bed2e5ffc0ae407
10fff30132c60e1a
efffe3fd1c2a030c
e5e1deb0c909eacf
222a2d0c01161217
15e1e61c14d2efe5
15ed1213e5112818
11eeedc104cc2cf8
ffe424fdf70112be
ce20ce113edd11f8
4a0231472e0a03c5
fbddc831edc8c0e5
ea17f4fefa3a10e1
f3dfd70025f7d72a
18eef503f6ef0aeb
ea0fe5070acfe62c
ec08f604fbf935fc
10fef3022fc40f1a
ef00e3fe1e29030c
e4e2dbb1c90be8d0
23292e0a01161316
fd1ce3071af10308
fce00235e62714eb
ebc6f81bf5cec1ef
1e060ef2b808fdfa
f6e9fa1835c3e50a
0c051038fee23ee0
02fef2c6f2bbe4d6
1b0b0c17f116d6fd
d8f808fffdd80810
0ee02a21d4f1f7d9
0d23e2f8f6f2d5de
c6263e1e12ee12ba
d8c00217f2e7ee1b
170e53f01f432a25
0df7e9e6dcdd161c
23f41cc723281102
fe1ce3081af00308
fbe10435e72814ea
e9c6f91cf4cec0f2
1e050df2b80bfdfa
f51c0407e8eab71b
0be80e0026233a03
eef4f5f71997eb1c
21ec21e6080aec14
f307d7cbc9d00608
27f624d9d7e815e6
1a12d4e939e43a14
f9e903fd0c2b31f9
e601dcf609b2e315
06fc3ce2d8122033
02d1ecdf2604d51b
fa3f06fdfbe80af7
14e2060ae0bef6f7
2411fa2f280cced2
ddd1bae42417d50c
060a080eff2bf506
f61c0407e8ebb81d
0ae70e0027223a01
eef5f5f81596ec1c
20ea20e5090aec15
f7dfc4fd2df6bd16
f0e00a05dc26fefd
fc232401f9fff811
1f33f60eff22edd8
0ec0f000f2e71419
13f228d30011cbfb
e6d8beef00ede329
e02226ea00173fec
c128cd132ae6d20a
ef340bea1c370108
dff6e5031dfff2fd
2fed242d084af9e1
190ff2e2180ef9cb
fde4fefa203d26fb
f1210713eae9ec0a
1f0e3b6831242d08
f6dfc4ff2df4be18
efe10b05de27fefd
fd232400f9fff912
2132f70e0122ecd8
161a0504db020e0a
f0dc2626df4e11d2
f8d5cc01f1d50629
17f9f5e629031006
05eb05f4d5d60906
39eb3df9eb32f80f
efcbed1c09e2d109
19ee4722d908170f
f8c6c6e4eed8ecf1
240c4620e52a1de2
a60aee1bf8f10022
f2e5edf90c1932cc
3602e9fe132de812
1219ff21330e5000
0e09190034bc29ec
150f20edeb1aff08
17190503db040e09
efdc2724e14f0fd1
f6d5cc03efd60729
17f8f4e729011005
df12e9f8f7d60cee
1a09fb21111503f4
16fb0a24f8eee70b
09e1ebd6291b0c06
bfccc61f0110f627
2feb3efe0124ddfd
feefe60ef82001de
c10133e9f9591a09
ed01deec12e5cf01
2a0af5edfa1c0fd1
f31ff518fecfa00f
0350222a2f190ee4
0113ecd730fefddc
1efd3a270c401502
fbfbe1ea31f30a6d
e608151a0d2802eb
df13e9f9f5d60ced
1a08fc21111402f4
16fa0b24f7eee80c
08e0ead62a1a0c05
d8c1d7d2ef28d406
1dfe00ef1a271a11
fcf7e8061ee3df10
e31406ecf52cf8f9
d50ce5f30ff6d713
fe150dd9cf222305
effed22a00cc0639
030a56fb38122ad1
ea02020605fcf5e5
fbd51d040944d2e5
bff2ecdc18df3cd5
fdf53c220f13f1fe
e7340a37d2f8d818
f62030f6dd550fca
f9fbdedfd9e0d400
eb01d63510fa0ce8
d6c3d5d3f029d408
1dfd00ef1b261a10
fcf7e9071de2e011
e41505ecf72cf7f9
ed431b1f08ebc71d
4a2839e5202701e6
e1def705110adef4
2e0716f5cb2c1cfc
0b35e2f126c2001b
daed041721181606
d213df02f3d6ed29
290842091a31f7f5
fbfe121601f226b8
ee0b44f1171305ff
f6f60d1fe7eafddb
00072a11d61b0cac
1bddfbdde404f70a
070423d90e17d9cb
17d5d6d1d3c9ec1b
1a041b22fbfd49f2
ef441c1e07ebc81f
4c2538e3222600e6
e0dff7051209def6
2f0616f4cd2e1cfb
dacdedcdfe014517
4ef8eed11de4bff4
f204fd00efdf13ea
5bf2fb200de4bdf3
21c218d6e7f9cc00
1504191ee3ff1812
f8061fedd2200ffa
fbeb02f637f0c8f5
fe05fded192a06ef
162b2332def51fd1
f6f021d8f9f90308
1bfa02390ae3d915
0e1bfed30c13fffd
1d0d234718d1fbfa
f236cd300d380ec9
1e28201236f0eb21
d9cfebcefe014615
4ef5edd11ce3bff7
f305fd00eee013ea
5beffc200ce4bdf5
fe2417dee5332df6
ef11081ac7efffee
f7dd22b81220e00e
0b1fefe9daebda0b
bc0fe8dae905f5f3
01221e1719b6ccfc
e9f9051cebbe08f1
0806e0080c17fd24
ca130ddefddb301f
dbed27f200e80b25
fcfff3c3fd28eef3
28fa24fb26dffa0d
e3bfee03e1f95efb
07f00b140cc6fefe
bf1fe2c5ee1a08eb
45091f3b38d8dbdf
ff2416dde7342cf4
f0110919c6f1feee
f6dd1fb6131fe00f
0c1eeeead9ecdb0d
e8d5d6c80afcf7cd
cb1f1dea12dbe721
a4ccdbccf1491ee6
48fdff24fae3f5fb
e1f513e2012e160a
f2f10805e6e5f823
f422f8d103f92034
141cfbf125dc03e9
07feebddf12819c5
313ee324ea1ae0f2
240916d5f8de181e
18e6150a1b16d419
fd2cd6dfd419f008
25cae7e1d8ece709
c80cf0daea0126f3
1c0d0f0440c815eb
e6d6d4c90afcf5ce
cc211ce911dbe822
a2cfd9cdf44a1de5
47fa0024f9e4f5fb
0ceacbfd112df713
29edf32906fb0e0f
badecbcec70a1910
1dfa040f1004f605
d0fa07e3fdd62be7
d035f20107f1fe04
42f7e018ff2201f2
3f1e16fe1201efe6
e72129f7fb2a1bf2
1cd0f542f0a7defb
e312dfcc09372b1e
1716011d20f6dd38
001dd8e4201e0125
16eae02d0febfb32
c2f9fdfb361429de
1b1422045b1c0311
0beacbff122cf813
28ecf42906fb0e0e
b9e1cad0c80c1a0f
1cf9050f1003f706
c60adbcc1e012bd7
f00f18e3fdd5cc09
bcd9f30a1630e3f8
fe0e02291ffcef19
fc432aeee016fbf2
3d21f6e62fef00ef
0028c4c10b200bf2
10f9d220e3b102e4
e2dae8c5e84018d3
09f71f252be1f9ef
ddeed9d0deeb191d
2009feed16ddd9f4
e10d15f2dff319e9
00f12efe0bc90409
e307ed0341ef0ee7
f30b0341f84adb04
c60cd9cd1e002ad5
f10f17e2fbd5cd0b
badbf40b182fe3f9
ff0f03291ffbf019
00f1eb04e82a37fa
1bea241010d009ec
d53ef6afd0f5f315
17cb161bebe0ef01
eceefa0a2a14f330
2a1828f5fbeedc3b
1c1e2aece41002fb
0516fa181afb07ff
f60dbfe6dd2d24e2
40edd91925e4012d
28def51932082ecf
2618f704c1f1cffe
c9d9c8cd0ff507f0
42030b250ed2ea1d
1df0e7d1f7fe2ee4
31f9f51731f119d0
00f1eb05ea2b37f8
1ae9240f0fd008eb
d740f4b0cff7f415
15ca171aeae1ef02
d012ef110b34fde5
3cf2f025c3fdf3f5
0314f2e11e360d0f
211825252bb7f52e
bb0ce6cdf40f18fc
fc2af8df25e4e607
dfe5f6db0424f71a
f7f4e523fc03c51d
f539ebb6f6d80407
15f3fb05dcb4d7ef
2105040008ee050a
0118322f12f2ab2b
fbfce7f5e6f60c0e
12c4e21b2ae52139
d40cc213e30ffbe9
304826f90c030304
d114f0110d34fce5
3bf0f226c300f3f5
0414f0e120350e0f
2216272429b5f62e
ec08f5eced02150f
3f17ece4e013ec16
c91719f90d1e26dc
0ef6333a0bf2ff23
eb1113df1d220f10
3d1d2545d51006cb
db3c17e0d92a1c34
fc202527fcf7141d
f104f7e7dbe70db4
2610160837d9daff
1003d5f91ef70be8
d125d401ecbf2819
ee19f41aed0114e7
1ff53c21feebd300
15fae2e5cd471c07
36e12d01fbc0ea1c
ec09f4eced03150e
4015ebe4e114ed17
ca1919f80e1e25da
0ef635380af10123
e816f7c8eb001411
1e0f2f13b907ca11
dc21eea3d224ec14
05d733e40ed4c7f1
00e507f8e623fdee
2bfe080ae10ee900
f7201000103d0de8
1807f8f33ad5ef2c
e4d3eee20ad5efc1
f5041cf4daf73500
b40725e21215fbe8
06cc1707ffb8e015
ee3afae8e82f02e9
ea1116fe1becf011
c9cec5f7fcf04627
1110163d03eff105
e917f5c8eb001410
1e0e3012b90aca13
dd22eaa4d325ed14
04d732e20cd3c6f3
0511d0e1ee24e212
ff2efb2006e2fa1d
e61ed5f309082eec
3110240f39ed0417
010e2be9e72325e7
2fe7f91effeebb09
19ffd42127e71a07
1ae5ed1ae506c7df
e5053aea082104e7
38fe2c190cddee02
d31d04f41c2133db
e627143f26da24d6
ff13acdc0231f4b9
2ee95f1a150d130f
d22efb17fd0af9f4
152feaeed1e8f90a
0610cfe3ef25e213
012efc2005e2fb1d
e71fd5f409082deb
320e250e38ea0516
e62b0cf2c3e7dc01
3af810121acfc9db
c401c721cbfc370d
d5e82219e7d71b12
0728d01f0d10fb1d
4701fe14dce5e31e
01df00d60a2007ec
f4db4011dde7d225
d1f4e4e8cf10e600
ebfb1e00f900de15
21d206aff3061fdc
4801f825e5060901
e6ff2fde144212ef
1ef90a00f8bce617
ccf9f0001ffce9cd
04d8331309ede811
e82c0cf2c2e9dc02
39f6101119cec8dd
c403c923cbfe380b
d5ea2318e6d81b11
1e1ad50ef7140708
3ff7d5def50cd0e4
dcc8e3ece13cf902
171b55362428fb1f
f407e8051b0e16bf
0ef00b3c150b0423
03e407f9fe1810ee
15df2cfdf4d9f105
f7f212fa0d0afbc7
051a24050ce2dbe8
0203db1b2e2fe00b
29e4020f0ed019f4
c551efea2e204b0c
1fe3eb17fff812fe
e223fbb4f15317cc
09fa2f2dfd1bdd25
1f18d510f8150708
3ff5d4dff50ccfe6
dacae2ede33df902
181a57322527fc1f
f807f70d1a2c05f5
03e612070423d015
e516f416f734e5ed
fad2100511d2e7f5
f808d7faef01feef
2cea4313ccb3a4e0
ebcc0b241d24f409
1fefe516fbeb2043
d31a2ac8e5080db5
2aee43ce06e60f03
cefa0a0201fecff9
042b2a42e1dfe60e
e1edcac4f5df1ff2
dbf9091ef5e2eefd
db15d8f5e60935f6
05d8144903f3f909
f807f70e1b2b05f5
02e613070523d116
e617f517f935e4ee
f9d2110510d1e7f6
e10f00e80527f6d4
08fc1710fdf5ec00
d740b6c91338120c
39e4010af9dc0324
dc18001f0a16e3e4
17e6f00a3402101e
edf900fb1e293f39
ddf11f1b3201f116
cf0af6f7180b0801
133225161e130907
fdebd1eb422e23cb
f5e3073cc5f4e30c
1eefd0dcfce820f1
0101ebe4121af52b
f31212fb0a42f3d4
54f05be61acaecd5
e210ffe80727f5d4
07fc180ffcf5ec01
d942b4cc1537120c
38e2010af8dc0424
f803e8f0f4f0fb03
04f0470607171a16
d2011610ba32f0bf
422c1f03fdc1040c
f42bd3cc05f3eed8
03e4133218d7c4f7
ec2fe9e72e1f11d5
07f414f7e5bdf147
f820e0e8fb1b25e8
39d311ca00d61817
efdcfdfa0efe370f
d03a0ffff20dd5fd
d32bc1de050ddb10
0df7f003cfedff05
d91af0ccdd0d3613
fffdf206c4eefaf8
f903e8f1f4f1fb03
03f0470408171b15
d203160fbc34eec0
432a1f02fbc1040c
d3e6cbf1301400c0
0df91c3af8f1d7e8
2a1ead07fb26eb06
18fa48f60d0fdc30
cc34f5ec0309f200
0cbbd70b07e9f429
e2f8cdfdc21e0d23
2deef23707cb1722
d5d3dad1da1b17d1
16f622ff07eff3f6
12f8fcf10e2f1a05
32ecf32e9af90a05
0e00d00c060bfeda
0cd719f3f3b4f612
061b081303cf1bea
1205dde7e4fcf200
d2e7caf33012fec0
0df81e39f7f1d7ea
2b1dad0afd26ec07
18f947f40e0ede31
fd31fc03111022dd
e1e42e0540fe042b
e600dae2b71510f3
17d60d25d5f1151a
d1e8f21e323719be
061a0014cc0efed8
ca1dd5da0b16ef01
090a1b33ef072c48
1a1deef43a46ebff
081adc00090efff3
df10d3ff110f07e1
e90bf4211cd9ed26
dc35cb05d7234ef8
2cf229fec4e3f3f1
cc2af6fb0fe4130a
0f002ae112cbe6fa
ff31fc03121020dc
e0e52e0440fc052a
e601d9e3b7180ff2
16d60f24d4f31619
ea39f9f1f6192518
1bdf2c09fcd8f035
b81d04061a48efe4
01c117eef911cf09
f807f1ee05eaeffe
221309010e03e816
15c6b8fdeb15d4f4
f1f0fffaf5e6eb0e
edcb04f008013b2d
fdfe0b4cf7000d1a
1722c0f9322431f6
fcc7010304bbe834
aa0bb9e2094addf5
20050c2d10011332
162ce71b1cfb1200
320009e7e00e2521
ec3af9f1f6192617
19de2c08fbd8f136
b92004051d47eee5
ffc117eefa11cf0b
0e0ffcf8c70dfa06
08e4fc23dbfd3302
2323d02d15f00ed9
06c5f230c7e131ef
e302e72cef06f943
0a1f1d1cf645fa32
b9fcb9f4182a2ed3
28f6281cd6ed1d3d
e1020ef8e01f03f2
25ed050008eed906
f20fe5ff0a4130f3
11a40feffafce8f4
0d06e6dd0e100eba
18251d1feacbf432
e11df20103290511
fc053dfaf7dae020
0f0efbf8c70ffa06
07e4fe23dbfe3300
2422d22f14f00cd9
04c5f430c6e331ed
d165f1ed07fe1109
e5000a131ce30b34
d6f3f3ef1cf706b6
3bf212fd2d04fc1e
27f9fa01f1e5f104
de9e040ce3e20a2e
d2ebc0101e07ebde
0cce1be6fccee812
eedff4f11621ebca
eff8471dffcbea13
e227d5d03ff71c0f
19162200ea13ebf9
0a16f91b1016f2fa
1d0140e1f200ffff
f3fa04e40e100c1f
2eeef013058acfff
d467f1ee07fd1108
e5010b131be20d33
d6f4f2ef1cf603b6
3af012fc2d03fd1f
