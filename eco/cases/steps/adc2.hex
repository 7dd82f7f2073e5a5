e8fe0018fcf9d0e2
fa131f45eb10f9c2
d921f707f4e9f5f8
261bfef80742150a
e104fff3f50408e9
20fec7ef21eb14d1
21cc12d5e3f4e3f6
05e7001e0618372e
df06cee312fe0f16
3fd8d047d90ff3eb
eb0b24c620cc1a16
14f6f6e819ff09d3
d9d7f3931bf4f919
1dfd0f2cfa0c2ece
01d8ddfedd0a07f5
56e9e6fdef130425
cbf7e4ee17e5ef34
e90aff23d90c2ee7
bbf0f0fb01131e43
0bf605ba1718f1fd
e725f3e2dce9e904
0eeaefee1b2815e4
100620ec20050b1b
341f002ffa1428eb
dbdb0cc8eff6e018
4012ec02f4f537fc
ee3c0ff0f9feec15
225e192b180b0f11
f104f6bf04c121f6
ff0838510eee2b02
11d933ccee070de8
55e7e6fdf0130424
cbf8e3ee17e4f034
ea0aff23d90d2ee6
baf1f0fc01131f42
1ef4d642fb00ed07
bd2ce9fa1103c3f7
200608ec2a47faed
b00df9ea05f7d323
12170c2aec0ee3df
e71ff6fb391a23f0
201b06261602e219
fdedfbf4ece3dc23
e3f50b031208150a
dff2e6b4f2e32108
0ae2fe2125363ac3
f30e13dd0b1e1416
f72cf1faf6020611
f8e619fe2903d74a
3c2916390d202ad9
cad823f5d9ffbdcf
1ef3d743fb00ed08
be2de9fb1103c3f8
200508ec2c46faed
b00ff8ea05f7d424
1a0cf409e8191114
d3ee23fbf0e1e427
26ff2121271e1df5
f3f51bd81f1cfffe
0702d32d02e638ef
2540071a09f40319
14dff208ef00e2d4
af03f3dae21b1417
fe030c3dfe17fb08
c90d01f32de8d404
f4190539062bf1f8
a2090bca08d3b131
31143e0826200d00
eef8fd1a1034dff2
f104002c1bfe0a0c
d2a5e5f0dac82422
1a0bf409e81a1114
d3ef23fbefe2e528
26fe2220281d1df4
f3f51bd7201cfffe
1ffa0e1517ff051f
c8fa08f0f8201a21
171ee921f1f9fffc
de1db3e91605e7f5
5605f1420bf60d1a
ef0af3d2eebcedfa
0326003af2151a0e
e7dc13e516c4d004
48f005e838e203f2
010521ecc6150240
0201f13708290fde
fd10e0fcf4e2eefe
1308f509b93930a3
e7cf0eecf5feeb1b
4607f218e31df125
252ae511eb10063c
1ff90e1417ff061f
c8fb08f0f8201a20
181ee921f1f9fffc
de1db2eb1605e7f6
3d11d8070cd2e001
c1d3dbe1e8fbf410
111bff10f8e20bea
fd0315eb2ed103e6
19edfd570e0d0af6
ec1e1ae5f3f403fd
29212815e8ede20d
fb3713d418f2e819
270fedfb331eeef1
0fe3f5170ee00df3
3a100733eaec08c0
d142e2f621f7d549
10fd26ed223f5919
e9e6f9e5fadde517
0bff0f18350f4218
f0f619c4e9e80547
3e10d8080bd2e002
c0d4dbe1e8fbf510
111b0010f7e20be9
fd0315eb2dd002e6
0adcfa28ed0513ea
c6e8f60c01fae4e3
44f9f201e9f11bdd
d8fed9ef07def5ba
3a220b05cbdb20fd
010649cde6d80834
06f9250e1ded03bf
f9e7fdf7f9d4132b
0d09eb32c3efe9d2
e8202105fec30ff6
f6024511041eff07
fbffd9c8c50ad624
3204e22b43fcfcfb
c8140eba0cedc205
370a131a1d132b12
05e8fa05efe71529
09dcfb28ed0613ea
c6e9f60c01fae3e4
44f8f201e8f11bdc
d8ffd9f007def3ba
2f0c04fd12fb31ed
f51102f2e300e62f
22f11123c5eced14
f9190dcf1dfbe7d2
221e0a2f18112ce4
f901f6e71504cbeb
0fe4e1f60b202f04
e0f2fa1c14c7f4fc
1a0f0afa34faece1
f7ffccc2fef5f707
f7e3042103f0ccb4
8dc30cedd105ff01
201fe624173407e4
ed0923ce1fd71ffe
3b061143f9f116a2
0522d20ee2db01f3
2f0b04fd12fb31ec
f51102f2e301e730
22f01222c5eeed14
fa190dce1dfae6d3
210d28001df7261d
fd1a1410d01ae025
39efe3181e08fefc
b4f412c20ef83309
fbf702201811ffdb
bf28e2eefef8e529
e6e0c118f8390ace
dbbbc5d014fd1402
fd082b132e12f40b
dce7160218d6f14c
141c151a010c1e0b
021018e3f3f4f9e6
0d01f34ad442120d
f0ed07fbdff12226
34de1f1ff3fc2601
c404dbfd1b33bb1c
210d28ff1df7271c
fe1a1410d01ae025
39eee3181e08fefc
b4f611c20ef83408
091101314fe5edd1
cf11d50dd9161510
f5f5fefecf181ec8
f5e2fffbdf08d420
21fbf91e0bf6f6ef
d0fbceec0ddef3f1
1ecfe53ee62324e5
da1b19e5f4b915e8
38e2ee301b011501
f61105bac30203f4
5b0b0619faea0e01
08f5fe01f105fc04
17f0001ef9170dca
0d09e1ff08cce329
20f309e910161e0a
dd9bead464f50403
0a1102314ee3ecd1
d012d50dd916150f
f5f5fefecf191cc7
f5e2fefbe009d521
22e4fbfe4d121e23
ed0befdd01f3ffd3
25250425e8f317d3
cb042cf5f21bfc22
4323490fef15e6e5
e0170cda1cc8d937
010ef50a1b00f8f1
a02e0ed613281631
e2e7ffea1215f0d0
f51711dff5e3cf27
3b17242ee54610f5
d319dfda0521e421
0a131b3e03ddf830
efdde70cf1f2e71c
fbfa0103f22e1d12
0d0513dec6e21101
21e4fbff4e101f22
ee0beedd01f3fed3
26250424e8f416d2
cb052bf4f21bfd22
33f519270b13d3ef
c7fbd0ed2e18e3ff
0dfc143b241624fe
e028dbfefa07e7f3
1813f2ff2b33e411
02dd1cb40ad308f0
2906e92a320215e9
b21d32f1dad9a11c
1af91c0fca10f8f8
ebf6e512be10edf5
28fd0e30bf05f3ce
c1f404e71fe6cdf3
ed00faf4391af2bd
18fcfcecf707f20f
fde9fe1ae5f3ffd1
e215e4f6f60f243c
33f51a260b13d3f0
c7fcd0ee2e17e3ff
0dfc153a241523fd
e129dbfffa07e7f4
07de17130902ffef
002acffde8fdc52c
f7f5c9efe8d90adb
eaf5c6d954bf04e4
1e0cf81803023305
e20915cff5d704ed
05c41c3b15e711ed
b20ae7e70fc7fd13
0928242820feebc9
ddf430e7f9e0082b
270cdb16ea0cfff0
d200d72b09e1e507
3ae2eb323205f2d0
cbf510f6e129fc18
292132f433021715
0ffdf1bcf1ed09fa
06dd18130902feef
012acffee8fec62e
f7f5c9f1e7da0adb
eaf5c6da53be04e4
441af715fc2fefc6
abfce5fe0acbe22b
2c1aef131900ffd0
2a0023c605f333f7
20c32c440bf73e51
f62edfe100bded27
24111f3a010f1dfa
f00ce9fe1215fd1c
18ffe13a1ded2cbe
0ed912f306fbe5fe
1de10e2bf9feefff
f6f3eb08e1242206
ffd405ec292c25ee
ddeefae71806fc0c
3eeb010cff01fdcc
de01de18d5f708e3
4419f715fc2feec7
abfde5ff09cae32b
2c19f01319fffed0
2aff22c605f333f6
f1120f2a2208e5f5
da0cea05e118251a
0f040ee2effcf914
dc271cf1ece3f412
1bc13205201824cd
fd0f0324ef08e8ee
36ffe01cc810fd1b
e6f309fb1009274f
1b151b25322914df
b91512c7f505d7ef
280e402d0ef92cc8
fb34f3e917dae6fd
270ffa2f1b2cffd4
d214ecfc1cd4f519
102ee55fd2f70ad6
06ffd7ebc314fcd7
f113102a2207e4f5
da0cea06e119251a
0f040ee2effdf914
dc281cf1ebe3f512
2ef64340ff3348e8
d802d7e8c9e715ee
41cfcdf0faed1ce7
dfef07ee07d8e61b
0fdc1b0406fa41f7
d6f5e0fe0f21070d
18042c3728210bc7
01fed4b30fdd0a33
1c27f60921f11ef1
d80d02f8c1f718c6
fd0efc22faf3d7e0
eef41df2ecd8e536
17c8d82af804b6c6
e3f6eafafc031bf3
fed61215cd0a1a03
e807000efc01e7f4
2ef5453e003347e7
d803d6e8c9e815ee
41cdccf1faed1be7
dfef07ee06d8e61b
15fe3b0514f51702
cf19ebfcdae9e332
09ed2c1d0214e809
d5f6f2dbd20dfc1a
14b80a1e0e4027e6
e2df22f10efaeef6
f4f6fb12f9f5fdec
ef1d04b00139192d
2514fe2b17ddece6
d217e9291ee82dfd
2ed1e80ff4f3061f
f029fbde1a1fbc5f
24211a2509322b12
dff9e4f5bdeafd2e
1a1efbe90145220b
01eef5d008d43510
15fd3b0414f51702
d01aebfcd9eae433
09ed2c1d0313e809
d4f7f1dcd20efc1a
3afb1c00290b260c
f01af1ba09f11826
16da3a0517efd702
d43031c90514f0e5
0febe72feee508c0
fae8e01ce70c030e
3b0e282d3b21f8b8
d9cd030024e22317
f8f92008d91bf509
f318ef1512e60f17
50fafb10061cf4d7
f3fcfa2ce80ad80e
00e1f64728161cf4
d325e6d0f0eace04
09e73f2422e80008
01d62fe20fd4c817
3af91cff290a260b
f01bf0bb09f11925
15d93a0417efd703
d53030c80514efe5
e2e90ae0c01b32f3
f9eeeeecfa15d614
54120b1d1c18f10f
bc0901fcfa0d3d5f
2f162f36f9380ed4
e923f3faf0f5035f
40d51401c70909fa
f92804ebdc04e00e
d8f116193a1d23d6
cadfeede1427f1e6
0df213f5171f011e
031cdbf6f5f10eee
1b09d11e28fefdf9
dc0cf8d6ecfd000d
1a0913092ffcf913
e924fea50dee101d
e2e90adfc11c32f2
f8eeeeecfb16d715
54100b1d1c17f10f
bd0a01fcfa0d3f5e
fddfe124f80b0ace
0922e5dae0f2f831
14f00f09eceddbc3
d3e9d4e5ebd1dc51
28fde90d11cb2fc2
b8f9291806fc0d0d
06e81a071517db17
e7e308d10b1a1315
1f051d0707f802fd
de08c7dfd0d3f808
fbf0f6211e012503
1a1be7e71b2717cd
0c0b092a042c3ecd
b00cfb2ffec61902
1cd1190b0906280e
cd0fcfbeefe319de
fcdfe224f80b09ce
0922e4dae0f3f931
14f01009ebedd9c3
d2ead3e6ead1de51
02b8e3100be017d6
ec010fe2f4f5d7e3
070df3163f0722ea
ea02eff9f9da5816
2de3150005211519
e20bee100401020b
24cd11540436f8b9
d30df0e802e61de0
2500ff300911eef7
0e17e9081f14ec06
3af6171315e13a32
2309d8e11adde147
f2001d11f7de1d03
bd0edcce0dfe1005
311f0df830fff6af
d6eff001d6e31d49
01b8e3110ae016d6
ec020ee2f3f6d6e4
080df4163f0622e9
ea03eff9f8da5814
10fdf249020d0ad4
cb06e60a0916f114
2cf3dd1be914dffc
f21c10e929eae106
1af6210b160838ca
dd04d20016f033c9
fed73ff61dc4ec16
f30b0a01fe0bf635
11043407322d08d8
14f0eefaeacf2fdd
37ea2b2cfd49fd0d
cf001bd8ecf1e310
1ced421d0fd10dd2
ca0441e5e6efbc40
f9e22a0013fcf7eb
f11200d6dc0a1b23
10fdf349020d09d4
cc07e60b0a16f214
2cf2de1ce914dffd
f21c10e828e9e107
fbec0a31d5e7f7e4
ae00d3d4cefb0a00
25dfe9f632ffddef
10dde2fee4f2f32a
1bfb382b1318001d
f902f32a2af8d7ef
e315cc500b0c28d8
f80ae323e3e40ef8
11132d52fc1bfeda
f3ce01f1dd140b0b
28f0dd10efe4e2f0
d345f1f20e30021c
31ec1d03003507db
f322d8ebcdd9e820
26a70705140f1cec
c91de9f217ed0019
fbec0b31d5e7f6e4
ae01d2d5cefc0a00
24dee9f732feddf0
0fdde2ffe4f3f42a
43f1251403e60ee7
03f908f1de26030d
f6f70a11f6dfebf0
ecb601e124f6fcff
39f1080407c8c4ea
f636eeccd7e3ebff
02e31f2316f526cf
a50ee00d131dfb1e
fe122de50343daf3
0d0cf8d2250fff2e
fcdbf429420be3ea
da1fe001f3d1c6f7
fe0d09101c2feddb
df2f0e13f0c0ecd5
3fba1314ff2a0ae0
e4f7e5c7e8f9e21f
43ef251303e60de7
03f908f1df27030d
f5f70a10f5dfebf0
ebb600e124f5fcff
04edc32708380bf9
190c30ed18f5e711
440e4dfd05f1ffea
ff1511cbe013f016
1b230ccb17f4fef5
d410e4eccccd3904
51d5190804e3fef9
f01901bd08e7e7fe
0ed8262b1906f3da
db07ddf8e0210807
0da534eb390808e8
021b2af7e5080130
1f044a3af426e0eb
dcece5021bf10f38
041618f2e01e12e7
ee16e1cc060cd1e7
04edc32809380bf9
190c30ec18f5e711
440c4dfc04f1ffea
ff1510cbe114f016
fda609170a00f512
eaf1200bfeff021a
1ed04c0ee9e81dcd
d6f4d2e10005ee19
01b7f5f8100ecbb8
c429f2fcfe10fce9
c7f73f091807efd5
0c0604d9e3f4ee25
e8f519201103e6f7
f8f5f4d2f307eae6
6ef20a2beef044f0
c02e11e3cfdc1d03
1337240f1c35ddfe
cef202f00bd8f43e
1b12070405ecf3ef
e61ae208eee4e5f2
fba609170a00f613
eaf1210bfeff021a
1dd04c0de9e81ccc
d6f5d1e20005ef1a
0803191621ffd9e1
e910f91226dc040b
15eb253d330506da
e71213e607e70532
0e06300fed07effc
d30636f415f6e540
3200020f3f0a19d8
cc18ee00d83bdc29
00f7490b241cd5d3
c0e216fcedfe0efa
f7010512dbdaed25
e316b1bfd5f219d7
fec91b1d1c221b09
28501118f1feee2d
38e32e18cc2b26fa
ef0af0faf6120700
0803191521fed9e2
ea11f91225db050b
15eb263c330405d9
e71212e607e70632
36e7041d001f0824
faf6f2ccdffaf723
d4f80028efceeace
fa19fd0d2dd0f413
04ec3b0adb240709
de2dc6f026e2111d
1709ff10170ef3e1
1b1df5ede511e700
58d3f63626110b1a
e629f50ad8fc2d33
11cbe6e9350d2ef0
12f902f013f01524
16e4290e24f3fe0a
c3fcfbc7e937d829
12102ff6211f1305
b6f6c00af010433d
36e6041d011f0924
faf6f1cddffaf723
d4f90128eecee9ce
fb19fd0d2cd0f414
1e041f3801ec13d8
fff4d9e6bffa0d1f
0d16f60f1ee61fd4
d12af0b3e12216d0
29ddfaeb24042702
f61fda0507ef09fc
e139130de7ead6e0
ee57ef11060d03e8
1fcb1f0621030d0f
fc210c1aefe70a09
2f002c1c080416eb
e03302d7e7d1db4d
2ff312210703dbd2
f30820e030161e2c
fa17281b1e57eefe
dc28c82619e1fa1b
1e03203801ec13d8
fff4d9e7befb0e1f
0e16f60f1ee61ed4
d22beeb3e22215d0
16c436140eebedda
d70a00c5dfd6fe19
f71a2707062fe1f4
e0f3ffd7fac6cce3
0bf61cf924fd25bf
d0e3eed928fe2128
2affcae63ae7ee0f
da1b062df1e7d506
19e1142ee535b8f4
cc0fe3f2ec2e2314
f3ea31230f0cf1c0
f524f20021f0e9fd
23f63503001109df
e63a02f6c708ffe7
f8d70ff4f3ddfef7
1b1fdacbe732df1f
15c436130eebecda
d70bffc5dfd6fe19
f71a2706072ee1f5
dff3fed7f9c6cbe4
fdeb174224d8ef08
b73cf9de1e10ec45
14f5f0fd02d516d3
ea05dce0e1e92bfc
f3f823061102ece8
06fabb20e6e0de00
17c823e5ec002dfd
d203c325d71e0201
fa2205151108d5cf
c6120003b8fce4f0
07f82e37f3ddfbc6
172b00c309e7490b
06eb06d0110a18f0
de3d21ebf4ca0917
36ed1728ee18e9f3
f30ef2e000caf0fa
fceb194123d8ef08
b83df8de1f10ed46
14f5f0fd01d515d2
ea06dbe1e0e92bfb
1ae60722cd2620fd
b91bd0f007040041
1708241a1428e403
ce090415e5271919
22f0ef0b0929dcef
dc26bfe504dd140f
0cf513f3f51515fd
4125f6080cd0130f
25dc4af102ded3f4
d314e4fab215dc28
e9cd1133e6e9bfea
0e0218dedb01291f
3e021135f5dd09f8
0cf6e117faf8b7e8
17e4071332e917ed
0b23faf5b7f3e11f
1ae60722ce2720fc
ba1dd0f107040241
170725191527e404
ce0a0415e6271919
2704050f10063fee
ebf5cfccf216e441
ec0111e2f8071117
e02722dd0fdcf1ea
29ef0102d7e9ddad
f520eef8d40b03f9
f0ee222aff29e4f4
0401bceade265244
34d40f11361de1da
da43b5ff2516fc36
e8e2ec000af72619
d21fe013f912f93b
fae21cfd25180400
df25c5c2ecf71b00
1808fffd1327db15
ee051405e1f5fee5
2703050f10063fec
ebf5cfcdf316e541
ec0110e2f8071216
e12821dc0edcf1ea
32022715281323d2
331ce7e8f9191afa
09fef232e113dac6
e0f2021918fa32ff
1bfef3eb1b140ad7
e7160af112fbd6e4
19073c131b1ffa14
f305d703e7f9e131
02ead41deef705fe
0b45fef1f5122a14
1b040cf72937d12f
f830dd08db021b22
11ad3d4b22c406c2
e7eec0fa05f6e801
27b441242109fcd7
df19f428030ef314
32012814291222d1
331be7e8f9191afa
09fef332e214d8c7
e0f3031917fa32fe
cf10320d1de7f912
fb281ef2e407f7f7
52175012f2dc21d9
f40fdafb0fe2e123
fca52d260b09eab5
e708f6e80005f7f5
0700110c22efdee1
e0302bdfdd26e22f
2eed2ff9060cf3d2
d517d1ece8bc00ef
1ae3e9e9251e03f5
ff0cd1d000def8f0
f5c428c02d14d002
f339f6121d1b3d02
20f31023071dfaf6
02e50be50c1d0f2d
d011320c1ce6f912
fc281ef1e408f7f8
53165010f1dd21d8
f40fdafc0ee1e223
0f0903e33ab6e6cb
fbf9e6dae1ea241e
f7f3fec3fc2402f7
fc28d914db0200fd
0bcded06fc102ada
f62b2b07d5180349
1dec1441d8252e2a
041acfd40e04f2e8
1be8fbf5d318e1b4
e11fc9f1e3f80a10
41e3fb0445e91cea
0406cf00dffe0b07
08dc1d04db19e1f2
dc0de2d104f0f8fb
ecf6253227f3dee4
d51ab0f2030631e6
0f0802e339b5e5cc
fbf9e5dbe1ea241e
f7f3fdc3fd2401f7
fc28d915db0200fd
e9cc14363df7e9be
0335f6da17e30231
06a819f50e12d82a
d40de2f3cdc2ea09
081e2e1d17fdff00
11f5d0cf21f21ae8
19d92dd02810f9b8
e72905db16eec116
eafd05dffa0e0bf7
0a1ee60bcd00fb4d
3908e90be3d2b9fa
c234ebfc0b0d0a04
1c19ee1506e91bff
d810cefbedf2ff04
f8df1e051fd7e1f2
e613d80df01112fc
e8cc16363df6e7bf
0435f5da17e30331
04a819f50e12d92a
d40ee2f3ccc3eb0a
0be23ed0bef1d0e4
cffcedf3cefb1fbe
0f03f32c0dfd0df3
f53ffa33f3f10b31
df01201425fe0fee
d025a1fef50e193a
19f34b362200f609
f83bc7ece62025ee
1801fa1ff2ec080c
d64fd5e4fbf91410
39da2305ebf5fbc9
f714100af3ffdd02
c50dfff31919f4db
0ff8fe0afbe7ed1c
1cfa04231402f2ff
fd3727ecd7d4f33b
0be23dcfbef2cfe5
cffdedf3cefc1ebd
0f03f42d0dfd0cf2
f73ffb33f2f20c31
2adb290edd164616
1720e3161002b5fb
080f401d2ff1d7f9
f639cb0603f7f90b
09f6ede5280624d1
dc07e114f81026de
2ed8220f32e9d7d7
f5f2eb02f5f5102b
01ec3410f1c8d8c6
082412e7edd7071f
2a0c0810101df81a
e703e2d3cbcf22ef
15971fee16fbe9dd
220914e6ecf6fffe
12e61922fffaacc6
fa2404ff171fe81d
29da2a0ddd164715
171fe3161002b5fd
080f411c2ef0d7fa
f739cb0703f7f90b
0aeb03032509e8f6
e80d2603e8fb2322
2b140c0ff4eed70b
ec03e3be02e60cf6
ffc336ff0201c8ff
cc0ff005caf8ef3c
23da360ffe05f7c3
3c35c3ffe0331131
260e1ef010e809db
102c05371ceafaed
fdfb391b321df7f5
050cd3320bd0f801
2bd90a1bd6ece5f3
1af90d0e0636edfb
1be1213a561722f0
f15bf0d206faf306
09eb03022508e7f7
e80e2602e7fc2421
2b130c0ff3eed70c
ec03e2bf02e60cf6
17d2eaf804e80405
f32bc5e2f516072a
25e209f612ff26dd
f82edde4fcdc020b
07c20afb06dc311b
db0be4dacf0429f2
1cf424f22ff2dfc9
30f1d8fb1bdf2210
d1dd09f00a0c0106
f2f9c50fd90bd9c9
f6012d3ad80d32da
f63515e9f4da2121
0c172b031ceadacf
fb041309f80059fe
3fbb1e12f238f3cf
df19e718da301a1a
17d1eaf803e80405
f42bc4e3f516082a
24e109f612ff25dd
f92fdce5fcdc030b
fdb226152d3bfbc4
f818d1fe072620fd
06e63be62fe0ec0f
e1120f0f190b2518
ed1f0ffb2aed0115
e62ac9081404ca19
1faf491d0df9f713
f728d620100801e8
17ce240a17facdb5
f41ed1defa00f303
f7ebc1260f11dfc6
05e21efa01ecfc2c
26ed2e4c10042df8
062fefe6f901081e
131410cb1d21ea27
f2020d0fed042c25
fcb227152e3afac4
f918d1ff082620fd
05e63be52fdfec0f
e112100e1a0a2517
f4d92335ffe1f4cb
e320da1af0faf735
cbd3f927e2f705f2
fdfcfee2f704011d
eee22ffc1420ff29
fb1fade30aed2cff
32b2fc140e14cbce
01fb0fbfd7e633f5
160f03f505e001e0
0d13def0df0dea05
37d10ff3df12f12f
e7eb1338e217f002
d2d32002010e12b9
ddded615e4f80308
42cd17fa2707e1fb
f542c328e12b0e0f
f3d92434fee1f3cb
e420db1af0fbf835
cbd4fa27e2f705f2
fdfcfde2f704011d
060b0be5ebfedde9
031b06cee71131ee
4aea1736440811f8
211ed202b8d710e7
f4c10911faf706d4
fe2e050e16180019
0de1f5183f0af803
0fede40af01d1514
f0f42732ecf7e8eb
f121fd23f7c7f42b
f5d73f0232deefa7
f7430af21a1903fb
1c9a34e7f9e6eef0
dce6c00523060601
18ea11f01b25d7f0
e7dfce0d00ecd5e8
070b0ae5ebfedcea
041b05cee71131ed
49e91835440611f8
211dd202b7d80fe7
e6f6f00805150c20
fb19fd1207f7191e
f0cc360c2115e2fd
e73bc821f1b409d1
f4c5192828e6e4b4
cf3202f2e4002afb
14e3fbf505150006
15feff1cf61f3018
dffb1142ffe8ede2
1a21f7f8e918e2f8
51d23526faee1fe9
df1c170b0d051a27
060943fefd1505c6
f806d0e3f1f8362d
3a0111f63cbc190c
141ab7340efff808
e6f7f00905150c20
fb19fd1207f71a1e
efcd360b2214e2fd
e83bc922f0b409d1
1ae53f1d0315f012
ef19f707fe051ff5
28d910f73cf6e0ca
030ee1f2e72225f8
04044af631de06ec
152addfc1efb1811
e311fc1203eb30dc
fe0dfe23bf22e4ee
29da11f82cfaecf8
bc4b1f2be0ff0e25
1316261bf021c4ea
ff51f5d008e8f9e0
ebaa10da091708de
0bd8dd1616fc141f
13d21b440936e3d9
240ed8fd222bf70b
1ae5401c0415f113
ef19f707fe061ef5
28d810f73cf5dfcb
030ee1f3e82225f7
f3d0482506d8f1cc
cd1400e1ea1e0f0d
1b03e20b1d12ce01
3310e60cb607fa08
2be3110efc1bda0e
fc06cd280236f0fa
12dc0f281c29e5ca
ef07e5d5d40d1b1a
f4a1f535fb04d6f8
ef31a9f52ae81e14
fdb60ec80f05fadf
fff9fd0305fd1bf7
0ff410dbdbf4e5ee
2031dd28e31e100e
f4ec11f01af3380c
dfe0db0cf5d0c50b
f3d0482306d8f0cc
ce15ffe1ea1e0f0d
1b03e30c1e12ce02
340fe60cb609fb08
14e9cdf028ddd1f8
e318fc00fdf82f56
c7e418260917dde4
def800edc61cd8f1
fff4171aea072cfa
10fdcff80ccd0203
17e44904f5fef9ef
11f1fc3bdd1a1dff
029e26e602110cd1
1d00f20712ee10fe
16ca40e42100e0f6
c433df08c9fb2117
09dd26312710cfe7
fc3e0efc18f3ffd6
07e32f0f0fab0ad3
0306dd060e13fee3
14e8cdf127dcd1f9
e319fc00fdf83155
c7e519250916dce5
ddf900edc71dd8f2
10d92f08dd03ede8
f741f72cde001a12
0ce7fddd3bfff1f1
f225fa340ddc0503
ecf33102372824f4
b42510e9eb18fef3
ede93f1033d3f6fe
150c1f1af70e0820
fd152420e8f9fa0b
0d2ee7e9f12a3207
fff33227491221f1
0809cbf10bdf07e3
dcebf8d7f00abefa
da1ece041fd51b19
22defdf50bcc29c3
052cc9ca0a294724
0fd92f07dd04ede8
f941f82cde011a11
0ce6fcdd3bfef1f2
f325fb350ddc0603
01c01ddb250dd7d1
f1ebc71cd70bf7fc
cfa3151c0ddef9d2
e62218ebf2151602
152026002904f504
0230f71feef6e717
20f1411702dd05da
eff1e5ec4fe113da
29ed1d36f5fbd8dd
2342ecfbfd1cf8fb
eece0df0e7f808ce
1404f628f6104abe
05eb0cbf2504cf08
e41af0fd150e0721
08e710062b2fefe5
0a20d7d4c1f4e415
ffc01cda250cd6d2
f1ebc71dd80cf7fc
cda4161c0cdef8d2
e72317eaf3161601
f9021513feebe2db
2714f70ee6f8db0d
15ea1c060841e00d
0519e3f9fa2ff70f
0df238fcffe4daf0
f165120afb073d07
09d7e60421db06cd
21f2dde3e7f72126
eed21c01102cc4fe
16f4ed130e103533
2ad241bed1d71600
2e22e3effcfe2b22
2ee512ed3621faf0
e83ee31cf11021d5
29e02f0a1a221f0c
fbf4f7d9e326b6eb
f9021613feebe2dc
2814f70ee6f8db0d
14ea1c050a41e10e
0518e3f9fb30f70f
0efa280504f5e7e5
0335eb530425ef08
14f417f8330ed7e4
ef2be915403ff213
26e92ecf07ed00f2
393114d6fded1c19
16cf0e24eaece5dd
221cd7e6f7331215
e6e81c00f6dcf111
c530f0ebc3f01f0e
06ec23f42cfd0219
1706eaf8edf3e9de
08f54ad302f5e7cc
1919c9f70cf82422
1bdd1c2e2b50e0fa
0c00420dccdbfbe5
0dfa280404f5e7e6
0435ed540525f008
14f317f8340dd7e5
f02bea16413ef314
2fce13f6f415ff0c
0a41fdeec7f8271c
f2c8eceb0a02e3fd
0110bf0cdbe7ebfe
f9e320ea1aedf1df
fdc7ded7de022c39
f91509e3232701da
fb0fd407f1033014
e0b9fdf7f0d5000b
0ef913081639c9fa
eae058fa2d02caef
1e1be21504121707
20a8071939efdb04
04f5e1e940e21e1b
f6de120015ec19ee
b32edb0e270e02d6
2fcd13f6f415ff0c
0b41fdeec7fa271c
f1c8eceb0a02e3fe
0110bf0edbe8ebfe
f1e63b04d404d5f2
0f19e70bfcfafb08
eedb0ae82dcaca24
ece5eef817fb2e27
eddd12ea11ff120c
1c12e338ef0b0317
f4ee2defd705eac6
2714e5e3c226133e
07bcef31f808d0e5
d2e6be1be2f6f4f1
63c320d73eff05ff
ef36eb01f82018f5
2ce818150a0ce3ce
1bfd21edfdf20102
00c213d510e71011
3b29e2d1eaebfce5
f1e73b03d405d4f3
1019e80cfcfafb09
eddb0ae82cc9ca25
ebe6eef917fb2f26
28e839ea1b13ed0c
f8f3f81cd71e481b
05ea0ee7e8fddb16
ee5ce4e0d609092f
ce09e7f128fc0fdc
052ac7f9dcf0e7f0
fecf4f2615e8f0e3
0137e4c6ff210afb
20d550f012ffc6fb
160bcc4cc70ff01a
07d4f3fa0928f8f1
11100cdd09032223
16de0d0bd6f2e902
140dea28103de32d
0f03edfb0140ee0b
2c0bfb191c1710d9
28e738e91b12ee0d
f8f3f91cd71e4919
05ea0de6e8fddb17
f05ce3e0d60a092f
1ddf3401f802d5f4
21f9d81ee9d6110d
13b72eca00ebed0d
010bf81d161c1058
21d9363417ebdcfe
f9ece1cedd280014
f1e616e9e934ebee
fa1cd40be3e40bfe
33fe21e437fbd5fe
d428fb25fc02f3fc
f1aff104e02ce6f9
04e211f6ff3209ff
e7edcff910ec07f9
1034b425d703e4ec
c9ed010aebd5e702
363fd8dbcd161519
1dde3400f802d5f5
21f8d91ee8d6120d
11b72dca00ebed0d
010bf91d161c1158
16b40efcde231020
0f11e5f20d0f1401
e10d46f13201f2f0
06f61916f5dc2609
2d051cfefb232cd6
1505e3f7f024d02d
03c6200f1e0ddc32
482a0626de081d0c
1ee002fc0cb6f7f3
1848d61ad5192aec
32ea42e630f1e90f
320f0e0ef8fa040a
e6d0e3ed1519bfef
ddf0e9e8010f060b
02b22a03e2dedddd
f10abe0017151e2f
15b40dfbdf241120
0f11e5f20e0f1401
e10e46f03200f1f1
06f61916f4dc2609
2bd705e600fb0c14
0d2b1910defc0e34
07d1fcbb1710e50d
482cf9291d1f2835
f6d721ed3c1dfbd6
f22dd1041ce9180d
03ef07a33bcdebf3
f9fddcf904043a08
08075159e2e8f213
093502f011171ee5
f0f405e8ee2b05fe
ff22d5f3b3eff7fe
14e70f1523e4fb09
0e04b81b010c19fc
050201f6fde006d7
1f20d3bcf7151203
2ad604e600fb0d14
0e2b190fdefd0f34
06d1fbbb1710e60d
492bf9291e1e2934
dce112d91ee5bc0a
1be4e00703f226fa
29e8090b22041cfc
f12215f3ce1d1212
fabe14e408f7fd07
eee8f42afa280450
dcf10e160c13c3b0
1d2edd19371afe13
00bd43f619ddeced
c547cff4fad903f1
d3ebdefe191b08e9
dc09e301e5ea190c
cad80510f6f7f153
161bce05d3040ff6
e6f327e1cf0e0d07
d90de00cf53e2008
dbe111d91de4bc0b
1be3e00703f226f9
28e80a0b22031cfb
f22214f3ce1e1311
f1f129fad92fdb20
551dcd01f5402205
cff128e20f1acf03
ef2bb429f53e261f
11ce1ee8faf515f3
e710d7000ef52328
05e2fae80d00ef24
022007dced0c22f2
1f0123f31de7f2e6
2e2ceeeaf0b8cafe
d9dcf0f84812e411
dc3cc406f124150e
2103f1fd180ce633
16110910f80d08ff
ffd529f205e30bc5
f9fe1609152b0154
f1f128fada30dc21
551bcd02f6402305
cff227e10f1acf03
ef2cb52bf63e261e
e8f00301f8f5fcee
fcf9e9090f001c04
07cf21f014d208ee
fb13e32b07ff1e07
0ce1180a2ee94ded
da321a0ef5d361ef
ece90b16f50be9c8
f70cc809e10637f8
fabb01e82b17c15b
e91f020f130d0720
ff0113f92105f7c7
f90bfc4309430fef
f0f2fbd0f8d2f526
3f20d4e6040b2614
ece34f090b0027f3
392ac9dfd7e9041f
e8f10300f7f6fbee
fcf9e90a0fff1c04
06cf21ef13d208ed
fc13e32b07ff1e07
f6d41b3e0fdeda0e
f6e9a805f9e00fdb
d20bff23ecf519eb
f302d71fd934fc10
f7c921f63000a8e3
f408eef1cd173be5
18d903f804191a1b
131c052e0d2d3fd6
c9e81fe416f9f4fe
1215f9010d0def31
c3c73df6e3e9f9eb
f512220eff02fc15
19b5faecf22be3d2
fe35e513f00bd2fd
f9f70fd2fd0ee214
f311da25d70c2e41
f5d41c3e0ededa0e
f6e9a907f9e00edb
d20cff24ecf518eb
f302d720da35fd10
000819f506d1ce23
e60d0be1ed222115
c9d62d09e60bdd24
160de3dd2a0418f5
1bfff3e9fe0e07e6
0124ca170b060223
110935ff2c18e4f3
2d1bfb21c4035500
14e2e7d4e9151707
1c26cde1cf050631
010a0dcf4dfc18f7
3816f71015ea321e
f1001c03da0309e7
f440c01df729f7d8
d8b5010201de0705
e34ef738d62b2210
000819f406d1ce24
e70d0be1ed232214
c8d72d08e60bde25
160ce2dd2a0318f4
d3c1ef0a0cddeceb
02e2f7fbcf1e16fd
e410220902dfd820
ed370b02100319fb
04f6fd06f3df18f1
10082224210e0e1b
1cc920fd21d80ae8
3618d440f7d535fb
1ddc18b30b20eff8
2611def1d6261023
0e972218e407d6eb
2c1a252d1cea31e5
25f914e6fa19fbea
101aa000e21800f9
12fe24f42bf90c30
3414b9f9dc020e20
d2c1ef0b0cddeceb
01e2f7fbcf1f16fd
e411220901dfd921
ee370b02100318fb
e6edf7dff9d4ee02
fb24d0e3f8160611
0e2d3713e8e8d8e1
16230109df24df2c
191dcbd7f1f6b308
5b27d43e09042d05
e7c334f325d1d7fb
000df4f8ce1e0efc
eaf419fb1526b1da
f80707f0c414fff9
14bc23e3f3d0f910
1e1fe70a0ee4f5fb
e8f20913e91502f6
0720cf2d1ff41fc7
0eda08fc0d231b06
0048de26caf1f61a
e6edf6dff8d4ef02
fb24cfe4f9160611
0f2d3812e7e9d7e1
16220109e025e02c
e0e644ee11f4ccff
172509f8d0f9e1d3
150d41e029c6e6ce
fc0ff9f4f51336dc
f0c902f127fff30f
0b130809220deefc
ebf53924e00ad3e2
efe81e0def4f1558
d8de370a55cdfd28
1f23e60cea2427f3
15e409ff02fcedf6
0e021033fef00d11
e3e110e7ebff08da
180ae4111df03add
fbbc19e7e7230c07
f43fe93908cd0116
dfe644ed11f4cc00
182509f7d0fae0d4
150d40df28c6e5cf
fc0ff9f4f61335db
a405082c0de4e7ee
071eed2efe233c13
0faef9dceb35caed
f319d7340910e72d
1e2525fa1ad0d9f6
0e28dbec05fa38f8
f5ed27f60bda0c11
111d3833f60925eb
dece30fe26121f2e
fceee211e405e7d9
da053ceb101bf4ec
f4f6162ef21e1bf7
18e01406ff34e411
2315d9e1012b191c
e49705fefcf808ed
0723f41ff327101e
a407092b0de4e7ee
081eee2eff233c12
0daef9dcec35c9ee
f419d8350a10e82e
ebffeae54223ecd0
e50df713030c29eb
dbfa09aaf8f1c50a
61f6f41b01feefe0
20cb46130e0df917
f222271e0c1724e0
d5de3206d1e9fce1
0b070a18f707f2f9
fd0819c70917c7fb
13370d01f6fcf91d
dadefb13f0c902dc
17170bcd05222e04
f0b737e3f0f8cef9
e51bc013ebf6f400
e5eb25033cd7eae8
db17b70ad711f6ee
eb00e9e54322ebd0
e50ef714040c28ea
dafa08aaf8f1c50b
61f4f41b01feefe1
19b23a1702c2f5fb
ee05e917035a35de
f4220dd1dffed6fb
14f8dcf801e317ec
08f504fa1ff1ed04
1837b229010ce4f2
c40ed6190c120508
19530e20ff2618f0
cdc819d909eadbe6
fa42f1fac4f0d62a
ebf700ce0beecbf3
311cfb30fbe4e7fb
fdfa3136e410c9eb
11f9db3beff639f3
0eec05fd2206e5ec
0019fd08fb10ea0f
18b13b1600c2f5fb
ee05e917055a35dd
f4230cd1dffed6fc
14f7dcf801e317ec
f2df38f6e22ff4f8
080ad1141108100b
0e9f1cef1cd9e9cc
22efce0e291313bf
d91d12ecfae6d113
e513e4102818543c
f5de0fdf1afe1503
3d46daf8f92d0212
1adf1ce70b36ffd4
08321911d20f141c
f6eb1ce13605ee1c
24f2030bee08f6d1
03aefbeb1ce2f81c
36291408fa0b1deb
0c04fae8f4eaca10
1ec6f4f4dc0dea1e
f1df38f5e32ff4f8
080ad2151108100b
0c9e1cee1cd8e8cc
21eece0f291212be
eedef6f0210fcff0
ef342549e8f12931
b2ee0ce20d02f811
02000f2dc3fb0dcb
fbec1fe111fffbfa
3212d413dc430430
16c102f3c7fd29f5
f8fa0c1bedf115f8
ff09141d1de9daf7
2342d9f216152d2e
d1f954f9341b1b08
1f0dfb2b01290cfe
fed42a280717eff8
ebf1f0f32e110cdc
dcd419e4f2e8c621
ff0fde192c3f1beb
eddef6f0220ecff1
f0342748e8f22a30
b2f00be20d02f812
0200102dc3fd0ccb
