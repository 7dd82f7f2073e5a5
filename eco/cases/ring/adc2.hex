0def0ce8f7cecaec
38fa153fedd330fa
dc05de051500f2ff
4307f2f8e5fa0ef9
edec03db09e7e411
2e1832fc141b0de1
f0a4e0e91cea02fb
0f041f04004fdeeb
022c0bd017fdae09
0814e11fc705f6f5
f2ffe5e2f9e9f148
f5c926221e0ed3c3
e300070511dcdada
01fd1b441b1c041c
f1fc32ea12e5efd7
170b041dd5f116fd
ee37feccf3c2adf5
33062307d902e0da
dc131e05f202f80b
0a2b16feeb0bfb0d
eef0f6d721fdc7f1
05060f410c3829ed
f1210edfece8f42a
fc27fc45f4045bea
f3f0feecde070adc
e3f7c805db00e8be
270fd80dfadaeb16
2d27050dff0df7dd
c9f4dcea06a5f2e4
23f333e60d3608fe
bcc5df0a160deafa
170b051dd5f216fd
ef37fdccf1c2adf7
33052307d903dfda
dd131e05f203f90b
1f120554bc3d3fef
d0b906e527f3fc3d
12222504040951f4
de21f3f92aca11db
24f3591a151af3ec
11ebfc00120c05fe
0ffd07300705010c
ef07331221d5caff
110ac627223e21ee
dad2120d0406edea
17e8f32c04e707f9
fc28eafbf5e4fb2c
0feaece9ebfd2cee
15eed0e504caf20a
381a2c2f1306f1d9
f80bc40bdffbeef5
1f120754be3e3fee
cfb906e526f2fd3d
12222503040951f3
df22f3f929c910db
0d001c4c080f2f47
06fdeff506fbe404
061b05e2ec32390c
b8ae0ef70dfc1514
030704edebf6eae2
c91bd003ea0af003
15f3ce13210333cf
04ebbd08f7f2e8f6
f8feee23eef7230e
d3f0dfc0e7f3e91f
22e10e00e13807f0
d7111fe51d05f34d
ddf6fa0b1a35e2d5
e3fce9d7f8a4e6ea
1cfa45fec6251204
e0e410c80feff21f
0d001d4b080f3046
06fdeff606fbe405
061b04e2ec32390b
b7b00df70dfc1514
f1061e0df55d1cec
f31ed60f3001f90e
1cfd2551070d23f7
eb0dd5d5fbeffa21
0112d6fb262439e0
f8e318d2edf9ff1e
061413ed310f04d5
e9023cd71d19d1d1
2af4fdf619f226c6
dfebd01006d8f712
17282641013c0c1f
fb2703c2f1bde313
161913ea00dd1eec
ed0eea021ffe34f6
2a0df530c3042305
c7f6e81d2dcf03ec
f1061f0df75e1bec
f41ed6103000fa0e
1cfc2750070d23f7
eb0dd4d6faeffa21
431a051e0a2911da
f91dd9d7c914c633
450012edec133128
ec01fa0bf3f1c32d
df0e000bd7f820fc
e711dae6e7faf121
32f425fc1322c5fc
27dcf5fbfaea1b04
f73f0f09f61d2afe
011302ed16e5effc
05dc1b27ec1d2f33
d6be05d333cec439
0d00ff084c17fc10
ccf2e8e418d3201b
00f2fd34d207f201
c21f12041df7f424
4418061e0b2910d9
fa1dd8d8c915c735
45fe11edec143227
ec02fb0bf2f1c42e
2404e627d20d27d1
e3d4e2d9daa0d428
21d2ecf01dfb10ee
cc12bfe9f9ecfa13
17191f111af3dd18
07ece414c3e50f27
1df605f50022110a
e7d4fcc402e9d61b
34261734df311efc
eb03f2eae40602e0
0202e6cdb91c1802
0d03031d22dcd348
da0538301afa1c0e
db2006fc31ee0204
1a11e721e4ed04f9
ea27cec801d9e605
2403e727d30e27d0
e2d5e2dad8a1d529
20d2ebf01dfb10ee
cc13bfeaf9ecfa13
1bfc2ae31c090505
09d2bbe6fdeff713
14df3c00f13bed1b
e51f17ad07f61b39
f513281a201612d5
eb36f8012ad1f7f3
1ff9de01d023e4f7
eff915f5fafafc0a
211302012fee07f6
db2709d61809d7f5
022551f40d0b58fe
e1e7f203fdefdfe9
1128df0bd7e202a9
df04ece217afd511
02e602190c1f12ea
cbd907ccedd2c80f
1bfb29e21c090505
08d2bbe7fdeff713
13de3cfff23bed1b
e51f15ad07f61d38
2e26052715fd3521
f3f3ddf4e3b1d613
dd1b06fadb100aec
f2001bcaea03eb06
1608e509c32df61c
091bda04e6f30e22
16450f17e70524ca
d7f6c6eb43caeaf5
25fe1d08c61023f5
d70adbede4d8fd32
1ce216fa1eee2dd1
10d8dfd00dff02ed
0ff3e8fb2035edc7
e42fec0a0b14032c
19f603f20323e61f
c42906bec9ebc5fe
2e25062715fd3520
f3f3ddf5e2b2d614
de1c06fadb110aec
f2001acaea03ec07
2534f411e3292bef
1f0cd6ccfae90b0a
e305eef8dcdaebde
fccf00fa1cb8caff
e9e02517cb42f309
b33909000c12c619
23e30233dc0f0c16
e5cadfcff4e7e91b
29f20d09215503c3
eb25e3fbef15cfee
0ecf2df30c0317d5
14f4f6d9dd100b17
070ffefc113908fb
d7e5f2ecf6020e16
2d03081026331ced
a9e9de100208f0f7
2633f411e4292bef
1f0cd5cdfaea0b0a
e306eef8dcdaeadf
fbcf00fa1ab8ca00
18d9ec27a727fc25
011bddf1c7f9eb0c
290208f40403f5ef
02fd0ef50fdc0414
0df91cfa10202ee7
cefbe2e7f4d5ebe9
33e006fb0f610c07
caddd31e26e5ed0b
eff82012fe27058b
fcfbeee2f4ebe718
fa0111240c09f5fe
fafafceadb17f80c
4047bc3be9e950ef
17eac001fbe1ce1a
1de3011f0c0be3e6
d007ccfb1410f6fb
18d9ed27a828fd26
021bddf2c7faeb0c
290107f40403f5ef
02fd0ef40edc0414
14173cf53711270d
c410f5fa21bac21c
27121500f7f9e0d9
2d1619062aecf717
f700fc28e3f72dd3
023012a3eae20932
16ec0bfae31dfccf
e120e516fdcde9cf
1607110419fadadd
dff9f307ebe30925
470af7210a080e14
09f8dbf41ce3e2f4
420835180a2664d9
f7f309e6f504f8f3
0d1df0202c0b0333
f3fcb6f414e30939
14173bf33810270d
c411f5fa20bac31d
271215fff6f9e0da
2d15190529ebf718
1d15f50e05213ae4
1ef9f40d0ecae1f5
39f41a1a1c0b05f3
f210efd70a1ae736
1eef3219f412f012
a55c050feae2221f
fe0c1b1b2005f6eb
2edde826ede8df39
20052be12dff2dec
eb051ce4e7baf7dd
49170a061302e7e6
012cd9eb19d5f41a
ef28f012e4e2fcf4
fcf0cec72cb30f0a
2cfd061af42944e9
ddf6f9e21e11d9f8
1d15f50e062139e3
1df9f50d0dcae0f6
39f21b191c0a05f3
f210eed70a19e836
2af812e20ee8ffd3
c306e7daea07ee28
0dea00fc302130ef
20f8d00cf8e30c3c
fd33f0dcf401f9e9
b709dce002d5151c
e8ddd519e62d0dd8
f80c16e900e2d4f8
40f30d335b38fe1a
f708d20bf9d3f208
320113eeaf03240e
fd0dd1c304fc09ed
1a02350bd3f913c9
e8fdd3b6f6db00f5
2d2421feec0c28e8
17062bf3ebdfdffc
2af712e10de8fed3
c308e6dbea07ee28
0dea00fc312030ee
1ff7d00cf8e30d3b
1b11020406110ad3
f0c4fa08f00ecc10
0fe70303f90f35cc
d538e0ddfce5eaf9
fe09e32a1ee70d2f
f724f0eef9ffd807
fc0b350e121ee710
caf9e52429011628
f2d61dee290406b9
eee9da0852f0fa22
0319324228191634
e42a101c17c21029
3d20d3fefe31edde
d30de9c9e0eb0b0e
23fe2c25104d1100
000ce0e40ae3c721
1b100204061009d3
efc4fa08f00ecc11
0ee70303fa0f34cb
d639dfdefbe6eafa
f7fa0b3d036c1518
f030f3ecf0d7f309
3e3d25ddc608fb2c
e40ce5ca2af6df19
f5f0290836010f0e
e601f7edd9e6f626
13152f15f9f328f0
e1f2e3fcdecf2214
2d21e9f6e6fb12e3
c5f8fcf80021f8f2
07f115fce62819eb
132a0cecd104f243
33dfec1d25fd3de7
fce8effacdeafa0c
1a080b1ee92907c8
0434c6232ed62731
f6fa0c3d056c1618
f130f2ecefd7f309
3f3c24dcc609fb2c
e40de4ca29f5df1a
f4fa36ebebeff110
e30f15d920f2e804
eddffe2dfced48fa
f20bd4cd09ccf106
3bef2910fc4805d1
eb11e706e113d6fe
fc06382426fe34e0
cb0cdafaeaeeffdf
daf3e4e2daebe60d
e50ef5df08f3d90f
060630d816fcd7d7
c211d3eaf8e9133e
251b12e707352dfe
d7ea1fd713d10514
3f0b060f1b12f6d9
0bf01bfcd29cfb45
f4fa36eaebeff110
e30f14d920f1e805
ede0ff2dfced48f9
f30bd3ce08cbf106
2fd80616fc1130f9
faf6fdf8491312f6
18fa081011c921d4
01d3dbe50ac6e81d
fdfcfb1b071229e5
0d0a1bddfdda0b0a
e1020926fdf31e10
fffcd403edcf2114
3b391fec2b5301f1
e93fc8f3fcec0f1a
ea14020bf9db0f18
d3f00e1af901e809
3bb8321cfd1b22d3
e400fbf5dfdcefed
41dc0706165410d7
d901b810ebea1d4f
2ed70716fc1130f8
f9f6fdf8491212f6
17f9081010c920d3
00d3dae509c6e91e
040d2c39cdf3f8f4
de05fcf00bfbb6fc
470f1d141256daef
f2eb16e605ba1cf9
ffee26eb072c04db
f3e6ca16dc0c0527
38d71d2301f500d1
e93bf4271bd90ef6
0c1ef60a140fdace
d51bc4dde2e6fc3f
18f5f426081201ff
f9fa0018f9cd9323
eff1eef8080bfd06
030af6dac9e20618
370e1901e3f12b02
0c1ad0fceb16b8fc
040d2d38ccf4f8f4
de06fcf00bfab6fe
470e1e141456daef
f1ec15e604ba1cf8
0f121f00f7081af2
fbc9fdf637eedb0d
0dfdfc1f2c230811
d12dceeef5f6db08
cfcb140906eb0bf7
dd0245f5f3d5e31e
23deeaddfb1f2105
03f10a00cb2e090d
2e0e31202914f4f3
ce2bdae71cc30339
0c1c170bf73b39f3
e517bee1ecc31336
28fe1328e40dfef0
0e0ada0de4212e72
33f81dea0b18032e
f507defafcddfb08
0f121f00f7091af2
fac9fcf637eddc0e
0dfdfd1f2c220811
d22ecdeff5f6db09
31062916012ad7de
d80109c911ebc045
19f426f202c230c8
ef18d0d5ece90bfe
251445f10d111f08
dd0dcaf125f4c4f3
0fdc24ee0ee6e6ef
1534e3eff5f3e517
332407d9081ee0d3
f5fb20f5f0dae51d
f9e52023503051fa
ecf915f614ef0f12
23eef12ce92ef4f3
e50aefede0092516
04f833f40c50e7fb
14ed2c1900e3f8f3
31052915022ad6df
d80208c911ebc246
19f326f101c22fc7
ef19d0d6ebea0bfe
2fe007dd0f4111ff
16fe0810c10efd1e
1ef13b332c42faf4
f8f521111d100513
4c04010800fe16d3
f227ede7fbffe81e
1921f80bf74c0df7
e21fc6eae4b6e511
18ed6921e7eeede3
f10adfcff3eae2fb
d424144f1bfa0dfd
ed03f2f310eeea34
5410f7ff1a1af8f2
071be921f9edf1e1
0fe113fce3d1e0f4
ff0ff931ffcfec45
2edf06dd114111ff
16fd0810c20ffd1e
1ef03c322d41faf5
f7f522111e0f0512
18c21b21e8362822
0d140505d9d5f601
f71c221fd919f201
14e7f3d9fe17d139
33b336edd5ea38c0
eaf50215f2e634f6
133316e6390c04e4
f0caf11611f805e7
1dfa26fd070615da
f108f8e2dedff42f
08dc072028f4f0f2
fa3beb1de1be0240
3702f01cfc0310dc
f307cdeb0006280d
51d52801164a0603
f4f0fddbf3edd514
17c11c20e9362921
0d140505d8d5f601
f81c221eda1af201
14e7f2d9ff17d23a
f90d1fdf2d3af4d1
f8f1ecdce80bfce9
09d4150f12274a03
071cf7b1faf7f651
eeee10e4f40417ec
1b2ddbdb0815230e
0be9fbfd111605f0
e3ffe7fc0eeada29
22ea4f063415fee1
c30be020e8dae60e
3e1819fcc91cc7fa
f3e0010af311d426
28cf0214fa190fd6
f02515bf12bd370f
5e0321ee2915110b
0bd2f714f201eaf3
f90d1fde2f3af3d2
f7f1ebdce90cfce9
08d4150f12274a02
081cf5b1faf8f751
e018200cea2f04f3
d8fbf71dd7f1ad27
230706141706e5fd
f901f1fcfda60418
dbc94007fb0610f3
db0e20cd0bee056f
05f9db0fef0efff2
f7fabcf9271c1c19
1ede4afefaf50e06
e32ade0aeff1e3ee
0ed1300e1b27cccc
0f051c19dafa0905
0df1020e1a321c0a
ddfdefe9d8ceddfe
452915eefef5e603
c513e7e9da09ce3b
e119200ceb2f04f3
d8fcf81dd7f1ae29
230707141706e5fe
f901f1fdfba60418
13f9fa0a16120ddb
db25e81be9011ad4
fa2af9ec06fb16d8
e8f9d115f20f07fd
ed00084009280c05
090bdfe6ea0aee5a
21dd2f36f30a00d6
ebfbeee8c4e2ec27
f7e655c1ff13e6ea
cffff01afde62ceb
42ec13280d2a06bb
f40cdd18cbb9bf04
06df2be6f8310c05
d6e914f8140302f5
09e9ca31e54110f3
ee24dfe8f92bf137
13f8fa0a17110cdb
db26e81be90119d4
fa2af9ec06fb15d8
e8f9d116f31007fd
35caf8ff220924ea
1d0f01080ddc1325
fcea001ef1f7e4aa
c3f4fb1213d8eb32
44df19f1331941f2
f0fd062deaef2003
310415fa04f7ecef
0fefe2b3dcf609fe
150117141ff81d07
310ae0f0e5d61d19
21f3faeaf9201d27
fb17c2f10cf3b801
17e14c41f352d1d9
e005eaf7c3e4d91d
24ed29ddf81cf3de
0eeff600092f0b10
34c9f8ff220824ea
1d0e01080cdc1425
fcea001ef1f7e3aa
c2f5fc1312d8ec32
08c23bf73443e8ed
2d36eddbdde0eb54
301544e3ff00f1b0
e506f3fcf4e4ff10
1fdf36150f2241e6
0331f9f1dbee0e01
35dd160f280f00ec
c21f1ffd20d32fd7
140afef6e607d1ca
1314d802d6ded9fb
350019fd32fef605
0c09e52f0bfae30b
04333107f3fb05f3
eaf0ee04e405fc1d
23e7dd09e01117ee
00d306be1008d707
07c23bf63542e8ed
2e35ecdcdce1ec54
301443e2ff00f0b1
e506f3fcf3e4ff10
faf90222f343e704
e123f8e6f0dd1631
340a02e30ce239c4
e20ae4e901e4272d
1decede3f7fe470f
03ea1cf9f1fd0402
090c00e90823fb21
fe4910ddf1dccb11
fdbf201cd909fbea
d5d9db29da020b57
030e06eafb27ffeb
fb0eb5ddfeff0f3b
fdde15372518d405
030fc110e9ebfeec
04f839fc33f90e01
ab08c314d9efde2d
faf90322f443e704
e224f7e6efdd1631
340902e30ce138c3
e20ae4ea00e4282c
feda40150b00290f
0516e3e6cecbdc0a
e91f28eed6fdfac8
1d34e3ffd8f1d635
25f9eeedf71c2bdd
f938c6edf9d21a09
2df90611060622e0
d6eb0bfad6db09e0
28fd1dc71a1cf0fb
c7eb0adae1111e1c
3dd71af8e4f80b96
f6f0de141acd0c16
eb08f1fc012c102f
d117e3fefd15fd0d
06cee8201b10d9db
02ffbef4c2052611
fddb40130b00290e
0515e3e7cdccdc0b
ea1f28edd6fef9c9
1e34e3ffd7f2d735
10e23911fd4d05f9
f315e412ffb1f747
47e105f4d9ef0aee
2b0cf814aef20222
20050b22f22212e4
ed0f280af6e92323
2cf8f2d338002cf2
0615fbf01811cd09
11f72616d2170aee
f60508ed0ee517f6
03e21d0d1400dae1
f0f7ebe8d6dddf02
21cc2e0410e8e3fc
c809e307b201d92e
f30769f744ebf9ca
06f2f4f719e42ee4
0fe23910fe4d05f8
f315e413feb1f847
47df04f4d8ef0aee
2c0bf914aef40222
280719da01fffaf2
ed1adb100aecca14
eced0b3ee3f811bf
dc280b0bd9013017
f3df23e211fb09c7
faf8faf6bdf4c774
35092be41436f9f4
1025fcf1ecd31000
35ce0b12ec1517f4
f4f2060ff5000bf6
25f0eaf61ef30ffb
f0fbf7f0ead710f5
15e6010aecf3e819
0822ebe20fa81825
1620741941e927e0
040bc80dedda22f5
280618da01fffaf2
ed1bdc1109ecca15
ecee0d3ee3f810bf
dc290c0bd9023116
0bc5fce42ffa30fd
d718ccfa0ce5fb13
f8de1109dd4afccd
d6fbde1ef805dcd9
0ff410262903dec4
36e8d92bda173306
1315f627e43be009
e20cf7e919ec33ea
10f92ec6fe2bf3d1
e11cdb1edcefeb1f
04f01f24fffd16f0
f006dadbd20ee3e6
08d917f931280ba9
eef1fccfdfd5c83c
36defdf021dddae7
fd14f80900faf819
0ac4fce42ffa30fc
d819ccfb0ce4fb13
f8de1109de4afbcd
d6fcdf1ef805dbda
33ed25fd23f4edc4
ca1cc8e50606dc50
24e60f0b191cfa23
d9e3fe02e8dd0e14
fccb09e0302f01cd
011cd718f0db291f
e0f206e24a2622f3
f6080efbf5f02f0d
1807232ad719052c
13f1dd090d15de27
e639170ff80a15ef
1735fddccbf40740
2b00140be8e90b09
be30ef33f7dd3530
23c30fec0e0f42fe
0e02dee4f0fb10ef
32ec25fd23f3ecc4
cb1dc7e60606dd51
24e5100b1a1cfa23
d9e4fe02e7de0e14
1d233c0520f1ccf5
e6dbf9e2e30a1d0e
1ebb1ef5de1614d9
cc14f60506010c32
f3ee04d0e41905f2
fb26bff216e0f108
ff351df7f73f1609
02040100bf141f5b
eef01f0fe724d704
e119c7c5e1fbf93d
05dc13fd180814ee
c929e825d7e6da0b
fce8f1025f1c3600
fb0ffcd3e1091404
24cc01fc113cdbe0
0608f73a0014ddfc
1d223c041ff1ccf6
e5dcf9e2e30a1e0d
1dbb1ef5df1713d9
cd15f60606010d32
09e122fefb1ff0e6
ec3b23db0e059821
06060e080324dbb0
c600c5f3cef4d726
020714fee810decb
f81d1f180014fe1c
f5e31d2efffe0def
f609bdfee3f320e8
1fe42dc127eee310
dd05db20d2fafffb
fdf53d1a1c17f2d4
fe0fd803e7d4230c
18cadbf00908ebb8
ddf0d3f2f0d81424
020b34ff160b3801
02134314e6e6fdc5
08e122fefc20efe7
ed3b22da0e059923
06060e080424dab1
c701c5f5cef5d826
eb24f6ed1309bfd4
01140d48bdc70411
280d09cdde1322e1
003a17f1e7d1d0fa
12e133411d211df7
190fd9ee11ef0bf9
40fa16e12621f60f
db349cdcf7041349
f8db31fc27163015
1d2619fdf2fe1f2d
1005f6f41715e8e6
fb2ed3f90e00ef3d
3bfb15f01ce2d5ef
0419f2f30cf6191b
000126ff24f51df6
c2ede4eefb090416
ec25f6ed1408bed6
01140f48bcc80411
290d08cdde1421e0
013a16f1e7d1d0fb
eae70011e41419e3
e62418f8fe08183e
2c1653d8feecebfa
ec24fc240d0ce4f5
f40846edfb0cdcdb
14f825fed6df2810
031bcd0b293de4d5
ee47dde0e6e72b20
2ce93213381e0bf3
071a07fff7f50b36
14fb41f315df2f05
0c1cde13d70c0e32
e0eff7f13627141b
f328cdc5f4d6e428
4ef404d803f215f6
d50cbf0bfae003f0
e9e80111e41518e2
e72518f8fe081a3e
2d1652d7fdecebfb
ec24fd240d0ce4f5
24e11df02f47f8fd
cf18b2f0ef030344
e3ff1b10050300f0
ec27062b0ae30833
24ff13d3ff11dcdc
28231ddfe42cfc02
fb2d2ef7f3f4ed17
ef09ea20e20cc518
37fe12ffdd08d8f3
09f3f41207f022d9
04ddfcee2d08c6c2
e80ad703b8c8183a
33ad0f0c1e0610ee
160de806cd05ac05
0910192bff3a09f0
003df1ecf301fb14
23e01def3047f8fd
cf19b2f1ef030444
e3ff1b0f050300f0
ed28062b0ae30932
40d818f51d1107dc
fe24f6e123eb2d11
e0ff42fee61a29c9
c021ca0e07c21301
260b34def109e20d
eddbcf22f8e2f804
10d606134301f6eb
f915f605c0eee530
e6141028f8defde9
e3270411e4d6e4e4
23f8272b25f3e9be
f311e122b5f3000f
15f0dfffd8e6e2c1
defff6fdf91ef71d
b9d2fedf160dfc17
1a30fd0ebbde130f
40d718f41e1106dc
fe24f6e122ea2d10
e00042fce71b28c9
c122cb0f06c21301
e6d621de0f33fed6
071ae8100eff2311
001118e31bda30c8
0b34c7d404f7f604
11f3f1214129ece4
f717c9ebb1e0e611
0ef1f605d50bebc9
edf8df04e4f63b1e
fdd7280e30f7f121
08fed6e801f618ed
51ef1dda281b30f8
0ffdf9099de8e51c
44cef20fd705e400
f90f180319200505
2bf20ed514fb07b8
0c07e1380bd81e10
e5d720de1033fed6
081ae8110eff2311
001117e31ada2fc7
0c33c6d504f7f604
09de34e23ef5e700
c6210c14e4f1ff25
a7fffff4082be6f4
ea2de0f2f60d06fe
fbe0ecc9e4fd18d7
dbe8d200c1dffdfe
04d122015033fe08
2731f10be31a0211
04fc28e20a14ebff
2ccd00e811d41a0d
22e6fae5f6f6e221
0017d3f2d0281a09
28e11f1eec0cefa4
c003e7db0202fe26
14ebfbe6072c30cf
cc10d1fde8f4f13e
09dd34e13df4e701
c7220c13e4f2ff25
a700fff4092be6f5
eb2ddff3f60e06fe
1bb702d84cf23bf6
ecd4de00dd062137
03e609f412f0c8f4
def1fff90df10df4
1dea2d0c281c18e3
0718011921ed1bf3
0c0bdbde06ed0ac4
f41afcf5f904d722
fce80ce51f0304db
f83de9120c951304
e8fd18e90513ead5
f00cb32f14dd3a29
07bb084a18dff917
0221da19c52f2004
070b2e08271f01ee
ed04dcd7dfd8e016
19b701d84cf03bf5
ebd4de01dd062236
03e509f412f0c8f5
def2fef90df10df3
080545021e34d0ec
d7f2e7eac0f2fc30
06f22ed9081ec80b
0763abf70132f73b
23e91807f7f2f507
d71fce01f5e6fd14
f0c702114208e3a6
0900f712e3d40100
f101292ef8fff41b
0b1efb02faf3f60b
ef01e7d2290bd0fb
ebfa0511f7e6fde3
1ae615fe25dcddc1
ed19fd150afadc1f
eeeae3a620003ed7
d30104e606eefc05
080545011f33d0ed
d7f3e6eac0f3fd30
06f22dd8091ec80c
0962abf90232f83b
3704440904e8f2df
0033181fdcf1e135
d0fd2ddbfa2e07c4
05090bf7f314e1f2
1aee2af33be00eec
0f1c25ff0e03fb53
10f0071a112cd60d
174acdff030f1d08
03e23af3e601f302
dd22f1000f34f40b
2d110de61e21ff01
2214f1eef5c71608
ddd913c423f613fa
e1f2c9dfc3e2290c
20e9f5e04139f40a
cafdf802d9f63f3b
3703440803e8f1df
0133181fdcf1e235
d0fe2cdafb2e06c4
06090bf6f314e1f3
00f021f81107d5d1
dde4e81cf3f6d829
04b71624222cdac6
ef27e92ce4d62610
2ee81c0316221a27
0702d1041d4411e5
f61b10fb2a050efc
de2cea11e6e015d1
28ed0ef205e9ed0b
0f0b2fe11a0be91f
f5fafde22216dccb
133ac638eae8e43e
e3ec0200f51ddee4
ea3df31ceb0e21f6
0ee515233133fed5
fcdcdd00c238eb3d
00f021f71106d4d2
dce4e81df3f7d92a
03b71623232cd9c7
ef27ea2ce3d7260f
c60ede0e16f80aae
db22e817081afe03
02f8eb0a0700edee
0c29f7e4c90ee908
2bfb1aefea193802
dc1420dbfef60914
f6ac12ed6238eef9
fa1bbb14f5ec1c33
1efc284e291bed19
ea24e218d610122c
02fcfacb0cf2fec1
ff17063af1ec2b04
fe1916e40b15fc0d
dc3bb7102c0017e7
e40231ea11fce9dc
f40bd51fc7ec1920
c60fdf0f16f708ae
db23e817081afe03
02f8eb0a0700edee
0d28f6e5c90fe909
edd525083dd2ecf9
e8fff3de27dbf4fd
f5b245f31b0b0feb
e21be909f0c2f93a
24e4250f220ccef7
f83dfe010e1a15fc
f7dbfc1516de91ee
e42e0526c2def10c
15f632c520e50d1a
02fddf1716eb2e38
e319e7ef2a1e29f8
16dff61ae3e8fdf3
fcff07f7ea18e0c1
e117d2eef5151822
26e123c827f413df
0dfb1cf8d8ede41a
edd625073cd1ecf9
e800f2df26dbf4fd
f4b244f21b0a0eeb
e31be90aefc3fa3b
