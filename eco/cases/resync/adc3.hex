12cc23e6db09d1e8
26300166ecf40824
043ffee62a15e8de
01250c21ed0ffc1e
c7d71bd82f0bd5f5
d713fa04e7ecf00b
01cd0ee41d02d4e2
bd0e081c25e61114
18cb0602f1f6ddf7
de19dde4cdd6fde5
e72454e4e60cf60b
03090bedb11cf013
e4c0030b1703dccd
0207ce02df22243f
07f323251ed9270b
ccf70f0201000c0f
c8f107221ddf0e08
d641ed0dddee1324
35d6fdd934dcf6fb
f231e222f4ee0d1a
cbe118f82bffcfce
0908f72e113a261e
040517e9560cede0
2fe1fc0e00e40042
2ea211e11cf212ee
160c0f14c30b2607
0b11feee0f0bc5fd
e50acbf5fce631e7
08b63f0132171ce8
031cfb1837f3ea08
dd21270bf821091e
ccf60f0201000c0f
c8f006221ddf0e08
d541ed0cdded1324
35d7fed934ddf6fb
4d4a02e9ebea1502
0fe404c12502f3fb
df03d3ebfd03f817
21e40cf4fe08bb9e
db1d0ff51dfb0df6
2ecc35f220f2e4fd
d208fb39fbec061f
ff10f80a0820dae9
31dee249da2201fe
d0c508ed203907f2
e81c21fbf50f0425
e8c622f14d0ff7ec
07e2f012bcfc0ce1
0ff4070e40c6dbea
f505b91417f6f9f4
e7e31cf9f8ec0ee1
4c4b02e9ece91502
0fe405c12503f3fa
df02d3eafd03f817
22e40df4fe08bc9d
0e3df0f0e4fcf307
04e105fc37e104f9
ec1ee32ff2e30e29
ec0eef253bdfcc08
de110721211e0beb
e4d839e3354ee60f
03fbe207e7240412
f62004e407e8ace5
d31bec1be1130e53
1be1d4cc0345f310
d412f315fade210b
36bd1e2d21f302f1
0c23f91424f9261f
dcfd15e91deb10fa
10f4e52bcff8011f
c3da4115090727d9
0d3df1f0e4fcf307
04e205fd38e204f9
eb1ee22ef3e30d29
ec0eef253ce0cc07
f7ebdc04dc210b2f
12b320d0301aee06
f8e927f0dbdff31f
09f6f9ec370e26c2
e9e5ed29e2e712ef
1e0c343c19f4d8e6
073de7f41df9070c
1bb1ee131acdf52a
f1f2d0271af00f03
04cf1bc02e15ebf0
103f1b0bc1303c15
f200130ffe0def0c
23f9e009fbf82206
dcec05f4151203f2
22180442f232103b
1cc83ae9f228fedc
f8ebdc03db210b2f
13b320d1301bee06
f8e928f0dcdef21f
0af7faec370f27c3
1b36f93aea52fdd2
14171b300e3a0ecc
0452fb05e70e2726
d9d523181004caee
fd360a1e1807fde6
09e625e8150ef6d9
fde8d860e8f41a2e
05ff11f916feeae1
dd0be0f3f9c20ffb
1625f228e5fe02ec
d80ff501f00ddd0f
dc0817ef502902e9
fc0cdcfde11123fe
11d0e7f021c6ddf7
2324f21cba002722
0bd414c0032000f8
1a37f93ae852fed2
14171b310d3a0ecc
0352fb05e60d2727
dad522181004caed
ddeec3f8d5e20c11
07d91dcd2e2b23c4
f9e4c00dd209f525
e8d007e51410eb17
faeafcf400e70e10
09c131e619d1fb06
e718cfd50cf22f00
2e11daef170af01a
e6071604d21a1e3a
f3c7efe43b3af0f8
161ff232ea0223fb
0ed22f01f5ed00e3
0323071ec30636fe
f5cf04ea36f4f7ee
fa301ff5310f000d
b01d2ce8daddfec3
ddeec3f8d6e20c11
08d91ecd2d2c24c4
fae3c00cd209f525
e8cf08e61410ea17
035ede37090616f7
f73a18ff0ffa0419
0312b9d7d5db1523
1ae7e6f11508e7dd
e740d335b500f709
eec2fad92c08d7cf
fb1fe81ced2c1438
12f115002008ddfb
0902000120090914
02072f120febd9ff
d70d3613c7f53115
3215011df8df11e1
104bfcfbfbe5d225
e3200bf529eceb29
32feda281add08fd
fac915cd2b1ffcde
015edd36080616f8
f63918ff0ffa0419
0312bad6d6da1423
1ae7e6f11509e8dc
231dc9e4e5e01e15
f1f4fee90801f616
e2260f0eede3170e
01fb39ea39f50cf6
f6f0dbf309ccffff
1cc017fd2a1d0fcf
f50000dcfd262a13
d8edf6fe2ef9dacf
f6003a5ee41203e1
11e70f154e19ec1a
e633f02ef5f7da38
e5f6e7ae34e5fbd8
1533e7032a2c1f21
55e41c0a1e0cdbeb
090dc61e1a171d10
d2fc33f90b02f1fa
221dc9e3e5df1e15
f1f4ffe90802f516
e1260e0feee3170f
01fb39eb39f60cf6
e7e225e1b6fc1004
0bf81d2d3221c6d1
1621cc3df900211d
f5b304e932f8e5d2
ff1cdff80c06171b
1de804ce1afef40c
fc34ec1de5f1e5e0
000d40dd1f0d1be9
f13436fa0e0adb0d
f4010bef0e02ff36
fe20ede010d0060e
35e5f8c314e5dde3
eb28d1e6e6f02327
b8e3fbee13efd6bf
18d6e32805e9f21b
05f02ede24c5dd0b
e7e226e2b6fb1004
0bf81c2e3122c6d0
1622cb3cf900211d
f6b304e933f8e6d2
08f0f716f2c00f0f
f4ff1de732e7f400
0043f1f0fb0a334d
e2cae6df0710dd0f
1647d93af8f62038
1dd152e93317e642
0614cf15f809f225
1716dff22e0d21f1
bfd5233bf01510e5
fbe52014122124d1
fef9c8f7cb25fa10
f2ef2c10ff0d0501
ee290cfcef091f3b
f5cbd8da310bef00
fd00cf07f720130c
fae7fb10f1eec4e3
09f0f616f2c00f0f
f4ff1de832e8f4ff
ff43f1f0fb09324e
e2cae6df0710dc0f
3509f915ece60d25
1be620253030e0d6
fff5e9febdf93cdc
e3e022f11cdfeaf0
061ee6f3d51f2232
3aee28fb26fbfcc1
200bf45206e20704
4209fff21021b515
3127cdf5bd1d1a1b
13eb22241445d605
0211f817110df010
04c7e0f719dc27e1
ed1d071317e608e4
e8edfcd8010a35e8
f108d61e0c322213
0adaf7c413e21df2
350af915ede50c25
1be61f262f30e1d6
fff5e9fdbef83cdd
e3e022f11ddfeaf0
d326150f202a371d
14eb24ec020edfee
030ef904eed92226
cdecdff60b07dfdb
0517f33ff409fa18
24f912d2eefefa03
181e040501eee41a
e0121cff2be7fcfc
0af6c532debb362f
0caf2ef514df07d3
e1f2e3f4e6e42024
03e1110644fdc90b
f91a14a7d020f802
18adfecc1a0ae9f8
23f4c9ebc7f3e4fe
07f216bb15e31e2d
d2261510202b371d
14eb24ec020ee0ed
030ef904efd82226
cdebdff50b08e0db
fae50319e2f40303
28b34e3c42f0deda
f614cefbcdd71710
06dee8f81604cbc6
1c11ee31e6194a3d
f10f2dfb3742fde0
e32bd52ff324deed
eaebf6090efbf1e0
15f7ed2b24fb0503
0adf37f4150de0e9
ffe40716d510190e
e8c411c520041605
162c080817e3f635
e9f3090522c6fa04
e1224002131018ef
2df022e906120a28
fae50319e3f30303
29b34d3d42f1dfd9
f614cefacdd61710
06dee9f81604ccc5
21e9cd40d4fb1bfa
e4c407e00214fb14
f320e90decedfb05
10d4d1060ef6dae8
cbfaf01ecb0a203b
f7ef0ae6181a28f6
f130b2edf012c520
07f5f9ce2d09f6e0
1900cf2ce40e2508
35ded50af4dc11d3
e22cd205e9f21bfa
101c2f100ff0cbf0
273201e50adbf018
1c1a0811331504d6
f916ecf6fc164e0a
adc8fac211fbca17
22eacd3fd4fa1bfa
e5c307e00214fb14
f21fe90decedfb05
11d4d1050ef6dae7
d541e0f601f22ff2
4000ef1419feeb02
053321e3cdfd21fe
17d71ac8340ed6fd
fe3f08040cec011b
d822340004f115f7
0e18f900e8fd350a
f1071abd26dd04cc
f330fcecf5d52ff5
41ff3ac114de1207
2f03d321fdf7e437
c10fe5251f27ecc9
180ef627ce14041b
edf451eb1e1207f6
f912e741040cfc04
1ecce10a0be8dede
d441e0f501f22ff3
4001ef1419ffeb02
043321e4cdfc21fe
18d71bc9340fd6fd
0e02bbf4e3fb1edc
24fe1e0650f711d0
c20ee61401e3f1f3
f904e6e31ef90510
0c27ecf5f007431c
09e2dee209f505f1
2709cd1ec5060015
10f1d7c11bf9e104
e7442e22f303411d
0ce94925f3f107ce
effbe8fff7131741
11ebe8e7ee24f4e3
0533d122de0a0145
dce316f04d40ef21
3523cb331415f408
f8f8072c0401db08
0e03bbf3e3fb1edc
24fe1e0750f812d1
c20de61401e3f1f2
f904e7e31efa0510
ff05f525bcf5190d
fde501c5c117010a
d6f90004f90ef937
43c4291316021118
0845f70013da18fa
19ed181c1eeff619
e0f30a2d0af5fe26
e8e125b912f6d5c1
0c37f812ea07030f
dd1adddc1cf2f81f
332ee7070a0a0c0e
e9dc0dd930080100
f00ae0dec90c3e65
2af4f0012604e60e
0a0ccf18c811f032
d8033d232c19cbf7
ff05f525bcf4180e
fee502c5c116010a
d6f90004f90ef837
43c5281416021018
1720c125f01e340d
14fc03e11c0fe8e9
e7ffff1bf7180b2b
25ed14f827f9f801
002af6122d07fc3e
1f0be7d911101df0
032705cdf70cf42a
edf06706fa18cc1f
e1ea2febf9fe080b
de0204c601feeae6
0b4ad030cc081a02
c40af8f34916e1e3
3353fbf4c7f3112d
1ce5de00f625ed1e
d4fad1fabefc0701
03cc42d714ea0a00
1620c124f01e340e
14fd03e11c0fe9e9
e7ffff1bf6180b2b
26ed15f827f9f801
e62f1a1501050c00
07fa4036f606cf15
e5f0e622c4fa1e19
1e192fea4e0ef1e2
0e12cd1debceea1c
03ccf9e41accecf6
fc18d728d9001806
1ce407be1c3edf06
f628ff06dfe1f052
f305ff06f202cfe3
ec0e0addecfae2fa
dce709ce08b8f0e9
ea19eeb0161a01f6
d1e8f3eb110deb23
1f36cb35100dfb24
eee8f7e344fbe5c5
e52f1a1501050c00
07fa3f37f606cf14
e5f0e622c4f91d19
1e1a2feb4e10f2e2
fbfbe04f05034bef
15c700001328cfe8
1224ddfef5f4f2c5
10e91c0039ffd30e
1b301312f606f43d
33fbfaf5400df50a
ff4415000dd70817
edd335dd340412e8
0741d5edf81e3415
060010291408d5ff
d2cd0f1a0a1bfc0e
16b7fafc0adef6e0
20f8f339d416f5fe
ed2a4cdf17100ca6
fae5fafef705f626
dcd10fe7220af3ec
fbfbde4f05034bf0
16c800001328d0e7
1124defdf5f3f3c5
10e91c013900d20e
0018ef010118fa18
16e11dd2faf3f3dd
080ea21ceef715e9
c6ca11f509fde9d8
eefb100adc352d1b
07d113b905f8b2d9
d308f80d23d4f623
e1ce10240b3bfdd2
eb063300e6f9ef24
3806020231eeda07
290ddbf9fd161517
14c7f5c6390ce7d1
3dedbd1acf0814d1
1de2ffea45fc3af0
040303fed7f50805
01e5160e021dec31
0018ef010018fa18
16e11ed2faf3f3dd
080ea21beef716e9
c7c911f509fdead7
4417f637ebc04740
e3e11eea2ee4e3f4
15290e1310f1e604
371634d623dce819
f639ba1409073133
efbe16fffff7e0e8
071c0908bc121f18
2af002f710fcd6f9
fbf1ee3fe7dbfef3
1809101eee31f503
eb45fa119912e314
14dc15f200323006
f70e030efd1ffe14
02eef7033002faf1
1adccff7c927111a
f9f0f30fd4f7ece5
4318f536ecc04641
e4e11eea2fe5e3f4
15290e1310f2e604
371734d724dce818
0504e10ef10dfe32
ecc20a2b11f712f6
311ed6e8befde820
e907f1ecfcecf31f
f41cb40eee0129f6
04f6e11f17f424fe
d828c10bcafbe5f3
02ea0eda2213d9c5
fe2df517f3f602e1
0eddebe92607e7a4
ee26da3101111532
f6f511d80825463a
28e10621e6e9400d
1108f9e828edb4d6
d80ce6f20e042f21
0dd501cfff05b6f7
0504e10ef10dfe32
edc2092b12f712f6
311fd7e7befce81f
e907f1ebfcecf31f
f42fdc2110fb0210
d3f326f54ffbdd0a
c253dbc0d9ea190b
12bef4e63202f10e
e711df2b1024181a
01e723e3fa1302b2
d9fce517dcef2d03
f0c12cd535f106cf
19eaf0e309f123f0
e0d7282cfbceffe4
befef8370702cd06
03f31bcd130ae90a
17060a12da023511
d808facee500fbe4
24fc3afbcfe50d13
05fff70c3b06f6f1
f32fdb2010fb0210
d3f226f54ffddd09
c152dbc0dae9190c
13bff4e63103f10e
39211027b2e71539
f11a04f410ca05f4
cbec0205d4fb14e9
07e606e816140103
df11b423d0c723e8
f3d3fbf501faf00e
1a26c0171e1f3138
0be903f9f821efef
c7fada06da2410db
03f6ffd5ed01d7e4
f60fc7f3edf7e63e
f2b3f4e41a041ef9
e324f322f5081719
c2c611071deecb04
14320decde0c310a
122c11001a1734b4
38221027b2e6143a
f01904f411ca05f4
cbeb0205d4fa14ea
08e606e916140003
0f07ce2110071513
0ac607e226e6ddf7
ea1bc3d0eef2ecfd
0cff16c22cddecb8
de3cf729c0d43301
19d813d642f9dcdf
0fed24ecd4040201
f6e508051d00ee0a
2103e501c90e36e3
12da01e4d832f308
271310e404eb084a
ecd802c72218e7ed
05f5c419e539c21c
1ce80a1e20e2f7e4
1401301b09f7f31c
14ed43f3d31de111
0f07cd2010071414
0bc607e226e6ddf6
ea1bc3cfeef2ecfd
0cff17c22cdeedb8
f51bc4b8eb000b0b
26c81e0d3204dfb5
221ef60ab51f2202
fde602ed2b220329
fefffe16dfdefe29
03eb2df90c1ce8ea
e729ed27fc490cf9
e0f61eed2625fff9
f313d718e6f3320d
ddee0af10809f5bf
e9001031f5e731d8
35f3f8d60103e000
6ef40e1c08351317
f7d922f6f2f32302
0739ea18f9ee1c0a
4c08ebfc1ceb23bd
f51bc5b8eb000a0b
26c91e0d3204e0b5
211ef60ab41e2202
fde603ed2a220229
ee08ab2ee1e4050e
e4f0302ee5d9eae3
27f5c701e6df2724
22e509ed2bae0ed7
1b10c115f6212ef9
f8cee2d62a1cefe1
f625e12ad8fb051f
dec81207261941d8
f6e818f927071638
030534cf01e6cce7
ee0c061ee9f635fa
25e4daef3b0a3df2
f513f8f6d1e905e5
09d00bd1f30ce225
fd2508eae5ec1612
fbece3f81b05ce0c
ee08ab2de1e4050e
e5ef2f2fe6d9eae2
27f6c700e6df2625
23e609ee2cae0fd7
eb3a0049fdf3f818
d4dc0510f5e6e1da
d9f70201abfe17f1
0bdfde0fe503d7ee
f0e9d606f1c62cfb
13f103021628eae3
eb572008f82a1b1b
24edfbeb25e30fe4
faeecb0dc3f6f805
f9f1fffdeefa1f0d
192bce14e128172e
e90c20f81c0ef1e8
52f9ae0bc3142fe7
fceffde91f2e17e7
d9fa1215ec0dff18
f3a948cdf402d6f3
ea3aff49fdf3f818
d4db0510f6e6e1d9
d9f60201abfd18f1
0ce0de0fe502d7ee
c2f4ea11f4e422f0
081247e02cdcf9d5
03353329f91cf8fb
e7fc15f4fa09ecd2
fc2411191a494127
f4ecff1821da17ec
1e35e3fed8de5a0e
14f9ede517d6f20c
d8f8c91a15ebfaef
ffcf130915d30d03
f30aeaf2c115faf9
f3021ced222401d9
2309d408ddb34125
0fd4f3da25180eed
0e430e37fef9fe27
edea2e172338f8f8
c2f3ea11f4e422f1
081248e12dddf9d5
0235332af81cf8fa
e7fb15f4f909edd2
2f2bed08e008e5f9
dbb5fffb0fc0ebbc
fb1ebf29cbfbdb35
2208ebe609ecf8eb
de07e21114eb0d23
0ff421d00cf32cde
e9001f1fe4fe4505
e9f43b06660de2c7
e72d08e402d10c0f
f3e5f3f0040a1018
040edaf7e10f15fd
1d0525a21503e3f0
fc341a29dcd038e8
d5fffe13fdd3ed14
0210fee5dce02907
0af43e09edfadcf6
2e2ced08e008e5f9
dcb5fffb10c1ecbb
fa1ebe28cbfbda34
2208ece509ecf8eb
d302f5fbdbdceb1f
2a0707f710f6f6cc
1b40f5ffec04e4f1
e92afc164003f80a
fb339f350ed84020
d904f2ea2a2a06ba
0cfbf003f2f1161c
49d7fbd6f6f6d9dc
e1f6071e0103291e
c4b701effcf904e2
03fa0617f0e31d0e
0cd5f8fb2bf91501
f041c806f4ec01cb
fbdd3cf727ecb9f2
2807ef02f62f15e3
fbe40bde36bdfbf2
d301f5fbdcdcea1f
2a0807f710f6f7cc
1a40f5ffec04e4f0
e829fb164004f809
302d1621eb0b2324
2816081c0eeafdf5
e7e1fc03bfd43108
e8ca42e51adad2e9
0e1fd1e8c90f0d1b
43fc0df1fce8fdc6
1d4dcb05e410011b
ece925efe910f1fc
082aedf8c8ea05f2
29cee2fa0fff01db
0229e40de4d3f8fa
0a0d14be05f6acf3
e9caf015e00306e6
f4f10ad520521f0b
1b081901233212fc
f1bfffd513f505c5
2f2e1621ea0a2325
2817071c0eebfdf5
e7e1fc03bfd33009
e9ca43e61bdad3e8
dee90cf4f3ec1a2d
14da221c293ef6fc
070cd803dd27dbf3
f306f8f90cd704ef
43fec33de4d2e42e
d4f9f5e30714d7cf
1837f3f4d6171ff3
eee208f047e9f9c4
0b29182606e13afd
22cf24ec1c010ecb
dc10c8e8fa0427f7
f00c110a1fd5bfdc
14250717fdf2dee4
34dc10f223d6f3d9
e1f5e551f1ff22e3
16befee7e71ce609
dee90cf5f4ec192e
14da221c283ff6fc
060cd802dd26dbf2
f306f8f90dd704f0
fadb0113e3d9fd1d
fafbfcd43ee5e5d0
242d061cec222cee
0af907031f01ee14
f82b391819ef1414
b6d8310016e0ead3
f93ff8f7ca041b1e
29bb26df0efdc72f
12f9de2f030b0a13
540314321c22f4f5
13f2fd36e100f218
0bcd19ecdf31f9ea
110fe9f030e80831
13df380d27f6ee10
e21d0802bdfdedfd
da0637cf2fda03cf
fadb0113e4d9fd1d
fafbfdd33ee6e5d0
232e051ceb222cef
0af906031f01ee14
ed51ed0bd8d51ff2
16d5fb0901dfbffb
fb21f506ed0728ea
13e63735f4ffdbf0
16090856c4db1df4
eb1af79b04ffebfc
f926eef2e0fa062d
f315f404191f00de
cbd9d532d51be0f4
10c517080f160a12
15191021f91e2928
e6f723f721dddade
161af625c000df46
fce21602f403fcf4
1006d1ec10c7cd0c
0bdb0af71fc7d3d2
ec51ed0ad8d51ff3
17d5fb0901dfbffa
fa21f506ec0629eb
13e63736f4ffdbf0
f5d7ff12caee0d3a
f1bf0e02053516f2
f3e404d1020d1027
e8f521f14b35f2ee
2a48ff260c1aef1c
2bef13db16f8d9c7
1ef7dff5324346e7
eee024c4f5d9e7e8
1d270419d1ccfb10
37f02dec0b000ecf
e823ee13fe1022fa
fb030f0a3016e222
d3e8f415c8211adb
07da020c2012f217
1f47eb15df1b1711
05d5fed919130cd1
f5d7ff12cbed0c3a
f2bf0e02043517f3
f3e405d1010d1028
e8f522f24b37f2ee
1b3efe0e0bfdf5f5
03ef38062119fece
171bee16d6142cd4
2cd424f828d3c3f8
e72028f8c7dfe047
fc23111708eaf5f8
e519d220bfff3516
12be35f649adee08
fdfed10904e6f5dd
f9e0dd01e7f8f5df
331b0d0a03befdfe
0ee3eededff70bd9
f4e3ff3bcd081d1e
cbebefd5130edff0
08faee0af5f00726
1ee746ee0c0fdfe6
1b3ffd0e0bfdf5f4
04ef38072119fece
171bee16d6142cd5
2dd524f929d4c3f7
08dbf8e9c0f420e1
cde443effcd9cfe7
0019082be814f727
0ae6ded607ecffd0
e9170ae4e40cf509
ffe4f7c8f610d4f9
cc0a1cf915f1e63c
0bf8361414160b01
10ef0109a2f7de0a
f2d71ff62de6ecf3
26edffe4eb0831ef
2acd0aba1925f7ed
0d33b90df507090c
fae315fd1a1a23e1
2751d4170d134104
35f916cb1010b0f5
08dbf9e9c0f320e2
cee343f0fdd9cfe6
0019072ce714f627
0be6dfd507ec00d0
0f1cf21feef8ea09
13f118ec04e9f7d4
c201f726e2dfeef9
0ee3f7ce0d04f016
002ec626e50fcc00
f1c658d41b11b8e2
e70df513f5ef2e2c
dd2af6e22eccd3cd
2bf7f0fa23be011f
21f200ef25fef3d7
f352e1090410fe06
03fefc033ae2c603
f3f105d20e061f28
04b20dd009fb1422
2b161bd0c4023bfe
e1f31d062f0b02f3
0e1cf11eeef8ea09
13f118ec04e9f8d4
c200f726e2dfeef8
0fe4f8ce0d04f016
05153ff2e9d8f7fa
05c2fbd30ee11025
de23fa16e2f10dfb
13f034002519d103
d9333222dd390306
24db3001092cd2db
2e00f80bf0000a05
d5d2071835ecd606
f22bb4fce30e0e4e
05d207e31a2307ee
27e2fc18ccdf0ef9
fb4d16c5290705db
091c290e13fc172d
0be63a0f0cdbedc2
fd14e91e08142604
f0f657e9f2eafff5
05153ff2e9d8f7fa
06c2fbd30fe10f26
de22f916e2f10dfb
13f034012419d103
bb15f511ef132417
1eedfbf8e7f919df
e004cbfee1242e14
e2c730e7e70fdbfe
f9f02b1ef0f21837
03f7fffb175ac62a
ff2dcc0ef60b283a
f1ef14d90fffe4df
d103f152ebeafa19
ebc4f8ef26ecffe1
0c0fdef6dfe90407
fcf0fbfe2be42bd4
f317e2d209f006f9
d10503fc20d7bd29
4801cc15d014e00b
02baf0e54304050f
bb14f511ef122317
1eeefbf8e7f919df
df03cbfde1242e15
e3c730e7e70fdbfd
102bd9dee5e729ff
e2b022f70b10beea
d43ad916e0f30cc0
1e0bf007f8170406
ef16d104fc110b15
f1f6dcf516dcedd6
1107b5f8ec0d2ff5
0e09def9450216e1
f5faf22fc13a0c0a
33cc2600f6eb08e0
e51ff431f2d4ff34
cdfaf3da221c0fe7
1254f62b10001532
10e204f71dfed910
25b9d6fcdef9f13d
e6f6f1cc0cf8df0c
0f2bdadde5e72900
e3af22f80a10bee9
d339d815e0f20dc0
1e0cf007f7170407
e9241dc90801ffed
0fcdfbf5160203be
f227db28d6001cfe
0fb5e6f11716c7ea
f024bfe9e925200b
ea0c03dd1712d4c0
daf6d11f0d073a03
fe0bf6efe506efea
0bf63124e2deffff
e0d45cca4ce0e316
16fcff01ebe50cee
ccef0e00261235e2
d652d40408010835
09ff1eac47ecf5f6
10f3fc0a0403ee13
f2f315191ae9efff
e9231eca0801ffed
10cdfbf5160304be
f227da28d6001cff
10b5e7f01716c7ea
280fea0d0135ea17
e0321c12232c0cc0
db5516fecfd21029
08e105e80cf1ca15
fbf13328f6f9e1ec
ff0d3ec02bfdff1e
e828f3f205e3081a
02f41bc85218cd01
06edeb1c11081e0a
0ec02a0908e509ea
f12fd815b4110e36
fb0c050f2308d103
dd5ef016d41b280b
f3e207f81efddb02
1c24dbeb1e08151c
f10af0d8dc0309db
270fea0c0035ea16
e0321c12232c0dc0
da5416ffd0d10f29
09e106e80df1ca14
13f5ea0107def531
f7f419ef1cd40a12
0cfbea28dde80ef0
06e10acd06f10c13
c5070ffecbec13de
f0f5d60a3df5d301
0744c7e924c90006
11fa1cecf9f7d1e8
f8301a0cfd0d2914
e5e12ced39ff0507
d4e30718ebfb1001
08e0530d4725eea9
4633e516d0210b3d
edc7fae329d2e3fa
d90603f9f6e9f33f
fdec12c7d1e5d0f1
13f5ea0107dff431
f7f419f01dd40a12
0cfbea27dee80ef0
07e10bcd06f10c13
2feadef4e2240310
fddc18ef030ef809
0c0be71bccf8ed15
0e02ebf729032bd7
e228e5f210c72eef
43eb07e1f82cf2e0
f01ccf2c0731253e
e7e315eb04f2df1d
062ce61eec072203
f9d23d41f8121001
c540ee29e9f9fa13
d217efd725fbd4c5
200b1609a62c21fa
f7f7f718fbf9daef
13f91c4fd1144014
13cd29fb1f1d21f6
30eadef3e1240310
fedc18f0030ff809
0c0be61bccf8ed15
0e02ebf728042bd8
f10911fcfde51320
25d80d08301ee8df
cb2ddb1c071b0711
010230ff00f9f7ed
240f111e0fe714cb
15ff14c7f90beee9
062e0c1afe08ec0f
b9d90fec4df6fcf1
e62cfd5aa7f31332
d415e9e4ed16e417
e125d336ec055e2c
04c11c3514e00800
120ebff1e21e11e0
f91cf11e39131ad2
f829e9fadcfa252e
f20816ec03de03fc
f10811fcfee51320
25d90d08301fe9df
ca2dda1b061b0711
0102300000f9f7ed
00fefb33ed10e2eb
d80d130b40d8f1ee
1827f11ac32ef514
13ed24e12deee7f8
dcf01437ddb80b1d
05bd11ef052ce2e3
ebea1a0f2ede00f2
0bd6e7e61ae0cbc8
db2bb7cd0ff51409
13ee39c52ff1d9f8
1d290b02fc150233
12e118f2e4e9f70e
ff0bfcf0d7fdeb00
e4ec34d20b21caa9
4920e8fcdbfc2002
1ae8f7141c08f621
00fefb33ed10e2ea
d70c130b40d9f1ed
1727f01ac22df514
13ed24e12defe7f8
1015e828231cea12
1d0e0ebf15e8faf1
3e153620e8f70213
f7ce2fd709db09e8
0ae61deff4d5fe08
0add08f9171407f2
ed28e514b765421b
15d722451dffe100
0c07e7e8d807f4e0
0bf9f701f1280cf5
0b1fdb00ead93132
03fdffd43bf50607
3416ef30dbed0b13
00ea251bf5e8e112
ef13e534ddc84429
3ac91ee40905d5d1
1015e727231dea11
1d0e0fbf16e8faf1
3e153521e8f60213
f8ce30d80adb09e8
f1fec415ea001533
e1d3fddf3fdb10ef
29fff7f6dec3fff6
f7d400fd19f7dfca
09fc1904b717fefe
02d225e030e1efe6
eff40131d9091f31
fab6ebe0121f11ec
d6eec1f206481bd5
f7f53fb4fd3fda22
2def2318f3f41be9
faf1faf7f514fcc7
d42efb1df6041d20
f4d4243cd7f7fb0d
f832f5e8f2091216
24f32adc250be7e0
f1fec414ea001433
e2d3fddf40dc10ef
2900f8f6dfc200f6
f8d400fd19f7dfca
230df4d3e2212c3e
fbed0ed626090fe8
180ccc1bda012e00
08fa34fff1edfcf0
19310b2cee171529
fdd607e9de22c924
fe04c51ae0e409fb
1418edfb1420d720
b83edafb07d827eb
f9d5f1e720c60af8
1451ffe8e83c0f3e
f83d18f822f0ffd3
d53212f7c001ea02
0201e3d41c1ef8db
3a0ce64cf6f00b1b
21e428fd181208fd
230df5d3e2212b3f
fbed0fd625090fe8
180ccb1ada012e01
08fb3400f1edfdf0
0111f806f71c17e6
f5131ff3192dd40f
b64c0fe602011c0c
f4d71604150bf8e7
e8ecfdf4aadddb24
ecc5f00543340de0
20f6d71af1341239
f9bf1cf5b7faf1dd
0206c01fe4e5030d
eccfe0031ffdf90c
d10cf52ad41d29fb
e20c01ddd7f0ebf1
0c32ed24f143020f
02f80ae72fe5fae1
1ad20312d4e41f0e
16c63ed0141bd5fb
0111f806f71c18e6
f5121ff4192dd40e
b54b10e602011c0d
f4d61604140cf9e7
eb510b2d06e0f918
eee82ff3f80c16e7
e52df005e418fc0d
f6e309dffc05e1d9
d6e2fd3dede9d81a
f00e23f00c1cd4dd
072be719df260827
15ec49e310e6fef9
e73434fbd7471810
f9e414fdf727d810
fbe7f00fecc72af1
27e713db3117cbfc
18f80008b81b2423
edce2c333f2efd1b
3e35fe060afc0916
e925ef0112a9eaf9
ea510a2d07e0f918
eee72ff3f80c16e7
e42cf005e318fc0d
f7e30adffc05e2d9
4e34e400e0e80819
0be525e20444c61a
fb11140de94cf910
d60ce93613e8e000
0d2ce2330709112d
0af21ce230faddec
e31ef80000cef806
0eda02b2fe330922
d1200c0fcde0fafa
14142f0629e2001c
0501f5ffe1313202
13fa08c239f80fed
0d0ec80417e81b3a
f6e612012eece80f
0711d3fde42a0a61
08d2dde9f408e6cb
4e35e4ffe0e70719
0be526e30344c619
fb11130de84cf910
d60be83613e8e000
f014dae2eefe1904
f9fab7c81320f4da
0ff7ef1dc2ecfde9
febe14b107d0e209
cc2412f4f23a072f
300d14f9f804cedb
fe311c1de0f7fc32
ece2eef1fbf1c3f5
43f5fef5c604082e
21f21df53a11f528
0111a62817e30ef6
f7db03f31c0201f3
0a22b5eff702dc19
ccf54ae42622fd28
e320f20af800263f
fbf0f10614e3e4eb
ef14dae2eefd1904
f9f9b8c71320f5da
0ff7ef1dc2ebfde9
ffbe15b108d0e209
0034c508d1da1110
29f40ffe340bd5d9
100a3121efe20df5
f8e012fb1f010f0f
f12ee80319425921
07fcfdd1ec06fed9
ec58e30ed1ce182a
fdcb1af324ec35ec
0a09e80c27202f58
0b07f20d24e9f8ff
3bf61c10fbfe1af6
ee231fe20d1d03d5
21fdd6e5c4e7f9dd
15001ee1ffefcf1c
062feff4c928fc00
1edc0bb014fffbf8
ff34c508d1d91010
29f40fff340bd5d8
100a3022efe20df5
f8df12fc1f020e0f
091af514e71803da
0cda02e733ff10ae
1bfdef32f6330412
27d61ee8232f0200
fcfe272401e5450e
f5ef3a1102fabedb
0b45c745efd40f00
1e09dec60dd9b5d8
e327edff0afae824
13f3ee20273213d7
1bf1ddffe2d8e802
d00726f63503ce07
0815fef2160a3a02
25ef180f32d20ee8
1d1e012ed4241cfe
f7c51d0efef31a11
091af514e71704da
0dda02e7330011af
1bfeee32f5320412
28d71ee8222f0200
2a1ed1f002eb191a
1d0e2ccde908dbad
f1120634ff133929
d5c9f5e220531915
211ef914f3490f04
2ff1f00a23073fed
f2f6c600f6e31ae6
eb2f1d080fe40736
fe26e61cceda380c
f3de08e216fb04f9
d330f518dae318fc
ffe8ea0601060501
e92cfd33cb301723
f7f335e3fbf9ddf2
ff0cec07de170c41
e8d3ea263ce6dbe1
291fd1ef02eb181a
1d0e2dcde908dcad
f1120534fe13382a
d6c9f5e21f531816
fb18f812ed002cb9
d7d510c02d0a0b1f
020009f4d31a0b33
2e2a10da09eeffcb
05eff521f200dcfc
f5d421143f0d02e0
0e1fd12edae23bff
f8e9df330af5a5e8
fb0acce2cefd1be4
20cc2215ddf8efbb
0b10e2f8f210ee15
f5cef7ed23e5ecd9
2a01e829faeff223
34d7fcd90725f835
0c11e624090d3a1b
08d7f3cc17ff0bbe
fb18f812edff2dba
d7d411c02d0b0a1f
020009f4d2190a33
2e2b11da09ee00cb
02dce71ae7f0f81a
e6cbffdbeedaffd5
ebf7ecf507e6011f
bcf028ea3b24ebcf
031efb18242540c5
faece2da290ec0ea
fd081cdcf4cb0b07
07c606ef14f51fff
e126e8f5eef40524
271cf9f4f9e8c2d4
f220082cc805111d
04eb210816e430b4
ee1bef01da16f90e
d90731ea40ede736
e327e329f50544f5
dfb737e924150118
03dce61ae7f0f819
e7cb00dbeeda00d5
ebf7ecf508e6011f
bdef28ea3b25ecce
fe0dd014f306f81f
34f112daec0ff92e
18cfca0fc30906fc
16d21a1100f217ef
2a0f03dd0b2d0108
0fffe0d2fb1fd6e7
eb69d95fe3d5143b
f0fc010234dbf329
183d170c00151513
cc04f9f341230b05
2a47d60dbd09050d
f3fb32d9fc0eeaea
e923f204f7d93629
14e1eded09fbf0d7
fcfdf002f6fe241f
2b0d05113dd5d6ee
fe0dd013f306f81f
34f212daec0ff92d
19d0ca0ec30806fc
16d21a1200f218f0
ebf4e845ad111bf3
41ec2e1de5f0fd0f
fa2326051ff8edf2
f90205d90a3acef3
0a26df28e3f407e1
e5ed00fb14ede2d7
ef04ee0835da46fd
e2f334f90ce4f5c3
0118e9d8b8ffe235
11d923ee2dfcd8e8
0045ef07c21d0e0d
0eea03cc17230705
230f0b2bcde0f647
c7fe1a29eceaf1e4
e525f11eba0d09fe
f6f4ede1f4cfdef9
ecf4e745ad101cf4
41ed2d1ee6f0fd0f
fa23260620f8eef2
f90205d9093acef2
010eebeafa2f141f
22fe2ec40529df2a
01fddce4e5050dec
dee629e509d8cb25
e9182709f20af629
0fe2f6e91c1613e2
ea43f70bde072d3b
def1f13024f328fb
f41ff468db13ff1d
f9041d092614f40b
250a06dbd7f6ef27
23e702f646020e16
fb31d326d4f807ff
d0f822bbbef4d9da
ff14f90507eb663c
03ea11df1211e9e4
010eebe9f92f141f
22fe2fc50429df29
01fddde3e5050ded
dee629e50ad8ca24
3002bd1fe6f6dd12
f00438d51d08e014
040e0009051322d0
132607dd22f016dd
3cf60907eaee120e
2ae1fbdc1b26e2f0
0917e6e32e035756
d5c70adc0d2ae42d
f503110fe60efe42
15daf3e138d40002
0335fad4dfec30ec
dbeb1208fef0000b
ec2ff619f2ebdb06
01dc16071909deec
f221e918e724194c
50e419d83ae2f9db
3003bd1ee6f6dc11
f00438d61c08e014
040eff09051322d1
122608dd22f117dd
2d0ff518fdec12df
f0e31df731090bc9
216a0ad909d41512
13d6fdcd21ef0bf7
df18f63dd900175b
06ec120712f7f5df
cceeeb04ac2a34de
e2ed2cd225180c23
df2cf92dda00e91f
022317023210dcfb
ef1e14fa16361314
a3df181123dbfc02
d009da29ef06141f
f4f622f30b10f3e5
0005e82023091b1d
03fce90bf41fc313
2c0ff518fdec13df
f0e31df8310a0cc9
1f6a0bda0ad41412
14d7fdcd21f00bf7
0c17ff41d7ea2f20
d5d013f43703f104
092ae0f5ef260f26
08f140cd3de8121d
ef1df9eeede30619
1fe9fee422e3d398
e107e90e0af44522
2b05011b43d9f502
2800f30a1ff0e6ef
e3ed130fea2414fd
ee17e713170558e6
fec820fc170e31d9
e519e047ec15e5f8
e3f3f901f7e9d514
281d172fcac82414
0f0bf60025e9f4db
0c17fe41d8e92e21
d6d013f43704f104
082ae0f4ee260f26
08f241ce3ee9121d
ec2d0c37c1e13241
db13160d46270102
1121d703d40ed7eb
fbcd34ff38f9e3de
e1092c052c073038
ffcc1ae243f6eee6
e74be7010ce0ddf8
16ca07bd0914f8c7
fe370be702281011
f12d27c5f1e6e208
12e6eeeef5f65114
f20a10f31308d0d8
14fd060df812fb06
25ec28052ae1f406
2334ea0bf0f20bf5
0809f7d003f21626
eb2d0c37c2e13141
db13160d46280102
1121d703d40ed7eb
fccd340038fae3dd
1e1cf62bce0b0129
f5bee3ef53d10fb9
ec09eb0d00f010e5
05130fd322391501
0e16eb06dfe80af5
efe21ad62df6ef04
f51cf02efcfb440f
d7fae5311a100aeb
283fdd1810e92d27
1d25e1f54203fb16
26e7e5f7ff24062d
2daf201fe9d3eff5
18f9e3d9f224f609
24da16d105eae309
de2ee42cf8f650fe
15fb1fdb0524f7cf
1e1cf62bce0a0129
f6bee3ee54d210b9
ec09eb0c00f010e5
041310d421391501
121ef244fb07fd1b
f0bf04befdf6ecd0
ebf014f4f5fe1421
13cd1dfb27eb0cfa
f937d22a2ce4f0db
e7e621012911b4eb
5a16b7fbc8121521
0ed812034e0407f3
07f6fa1fd2f40722
08e1f20d0f172707
101305fbf732302d
2eedf1c837f20210
1b1ff5ed090937e2
fe0327141a0ceaf2
cacd1617f12f0306
11e61ddff93dc9df
121ef144fb07fc1b
f1bf05befdf6edd0
ebf014f4f5fe1322
14ce1dfb27eb0cfa
f603eb04f0f62b10
fbe2f33634f90a05
2b0e0c12badff6fb
0a1110aa0d22cb0f
1516da2805e6f615
06e1d2ef38f528e4
0408ee1621034d29
d3e8d7b226f70faf
d426ccf8d51c211e
0ad410eafa04f0fb
01f8c9f7cafe13cf
3beaecf728e0fcdf
f207df0afd11d920
f7be2dfae100cfe1
2528e80b09f43ded
fbf5260522e1f001
f603eb04f0f52b11
fbe1f23635fa0a05
2b0f0c13bbdef6fb
0a1111aa0d22cb0e
3445c7071911083b
1925ecf43e0719eb
da1a2118f3fb0efa
fb0d17141f39bdfc
493e04fecfec1afa
f0e336f6f3edeeea
331aef18de0f2919
02c6eedf3d2309d6
fc28e801df0bf125
00cb05c41efd05fd
23fa0527d2f93b22
0c2519fce6fc2214
fe18f2dbd9f218fa
21da0ed21dc2f3e3
bafad3fb150134ee
1cfa1bcbfae2f0fd
3346c7061912073b
1925ecf33e0819eb
da1a2019f3fa0efa
fa0d17151e39bdfb
320dfdf3c3fa2736
f8f52ae82ad6c4dc
d6bfebebc3e42f41
d6f500e9f509d7d7
ed01dd2afff6e3fa
00d8ffe905e91f0c
001fce0de9072ce9
14cc2e0bf8063af0
111827061614f80f
17e208d617eebef4
0810f91adcf11b17
fdc63acf2e27fa19
f64507eed05af910
e4d828d1f114dbdb
0bfb1b03e0d401de
22f6f4f00d03f0fa
320dfdf3c3f92637
f8f52ae82bd6c4dc
d7beebebc3e32e41
d6f401e9f409d8d6
f0251a172106122d
f1e3100435fec9b8
f502f0fbac18e8fb
fbff2122130ae0f7
e00c1b26f63e1024
ffea30e1f72ee301
fc241007f309fc00
cee7f2f8f30a1902
f81ed524291c19fb
fddcf3202812ef27
0d03c825b34014dc
0de60ecc4f09d8e7
2b4cf41308d5c709
f9fe3cf10ef610db
f005f614efe45826
12080ed82016dbd9
ef251a172107112d
f1e2100535ffcab7
f502f1faac17e8fb
fcff2022130ae0f7
1f35dd18f3201b01
cdde2dddecda0ccd
0817f7f1d6252b42
ec09ee2b070be50f
09f7f4071adcd005
12ef3f0414d70e1d
fcf5331307f8230d
eccd2be025ed0aea
253d3112fee8f90e
1e043a0c0ffad3fd
2dfe0527bf0d170a
1cb42de31421d8d5
ed2fe81bcee30623
0a070efb610dd605
c9e2f61d0bf80601
24d6f5c51f04d1f7
1e36dd18f3201b02
cedd2dddecda0ccd
0717f8f1d6242a42
eb09ee2b070be50e
f112f41af119fa11
eef517e919f90706
ee45ee0ffb2c43f6
e004f7f8ed37e4a3
e00eef1adfe50ffc
e795f5ddffdfe6d6
f706d829edff15e0
e51bf5ee2e17aae1
0df5f5d2db112b61
10d9fef826fad701
0824d802f2001b24
e8ef0ae9e80c28f5
df1ce31506f0cfe8
f2f500c45618162f
0b02e1e4d22a0929
1eee17ee14fbf217
f112f41af019f910
eef417e919fa0706
ed45ee0ffa2c43f7
e003f7f8ec37e6a3
0203222e11db410a
0c1114cf34cfe3d3
2d62fdfbcdf70ffa
e4173ed1f11a0b02
191ee714ddef0cf0
0ce03efc10dfe3d9
0c05130e14f60304
0cf544f727faf8f8
d213c214c62f03e5
14f9e6e531e50003
f8442c3fbdfc265f
08ea0611f3f2f6d2
e615e8eae5fa0e02
ef01e81215032018
1605ecf127db302c
f3cb10e21704edfb
0203212f12db410b
0c1115cf34d0e3d2
2b63fdfbcdf60ffa
e4163ed2f11a0b02
e015ee2ad1293bd3
1beafcf716370eff
35f0c3fe07b80a1b
fddc0dfb20eb06c5
f224e7fe08fdddc4
fcf511f842f710b3
2bf32e0efb07dd3d
fddd1eddfd22c0ee
e225020103081f08
f8253ce801e50300
f445011f09241718
e4ba1b082f08d5eb
0ff01afaf315130a
ebe6fbee4412dcd8
f4260234d628310d
1cf339e118fee61f
e015ee2ad1283bd4
1beafcf715380e00
35f0c3fd08b90a1b
fddb0dfb21eb07c5
0deabc16b60f37eb
0f26fde9210a0709
04481c1ef5ec0306
edf2d5c6140df5e1
f50fd148ee261e2e
31c100f4e9ecfbfc
1d2ef20cd2f323e3
efe412c60e2135f6
38f9fd0413f90923
26e033fc4bd3e11c
f714eae02cf61521
08e7e7ff1ee4b7e9
fd32f5ecebd01221
12ee530a0001e7d1
311cf9ffe20f082d
100bfbed2fed0e05
0deabb15b50e38ec
0e26fde9210b060a
03481c1ef5eb0306
eef1d6c5140df6e1
