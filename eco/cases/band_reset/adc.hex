091137d93cfc192d
0bd4f5d601daf22b
fdc01fe0ff13f3f5
f4008ffde3e8fb35
26e4f9e827e0e9cf
26f3ebe00a00f94b
05dc0a0d13fbe6b7
15fd3508e0c52e19
06c6fa04241ae6fd
e41cd105e8170013
f5c340e0fd07ff01
e60dd3181cf9fcd9
35dde82c301a11f0
f1ee0428c8052c25
02f313d806170f03
1ef7c7ccda17280a
27cb4fe3110cf7f2
2a3f0631f9e4c31e
41d60d050000e9f3
b108e2cfe1d709ec
1f00fd3735fa08d9
1143f62ae2e62953
faf9f6fb2521e91e
fc16d8330cf12428
11d0f303f50f1502
2306ea36e6e509fd
edfa17ea28eed5ef
0c0f0408f9f4fd21
3c1e0b001de2f8f7
00fe0602d9f7fc2c
16004dffdd0e2dd5
1ef7c7ccda17280a
27cb4fe3110cf7f2
2a3f0631f9e4c31e
41d60d050000e9f3
f807251cf8b2f11b
29c72b04fe2c00ea
f822e3bc21f20806
def00bf8190f12f3
c61ddc17def8f0ec
e6251f0e22e4f3bb
0834da19e2dd2614
2b0d00f91a16d131
d5fbf1fe02e8eacd
01d313d949e8c1cf
18f4d7030c1eef3a
17ef21fe36e000d8
18f4f8f8fd090e14
0dff21e5f4fc19e7
ef3709e5f908f13d
10c21dc44131d4e2
f807251cf8b2f11b
29c72b04fe2c00ea
f822e3bc21f20806
def00bf8190f12f3
ebe20c06ebec1e1c
e1f31d0301f304ce
f7f4ef0cf515e223
fce10cf80835d3dc
ebfae80ff5ea3b42
e3edff002a0b41f6
e636e1d1ffedfe4d
0cc20b081d2d0b1a
c621e345cff91f1a
dcaa42ed2bfdd1e5
f4150e1c03d72623
263e2df500f1e3ec
de0efd150f1be2e3
18d325f01c2226ed
1e23f8f201171cd9
1f06231f47051b0f
ebe20c06ebec1e1c
e1f31d0301f304ce
f7f4ef0cf515e223
fce10cf80835d3dc
dd10edfce7c3e424
14d32213fa2df408
0612ebf20102161a
0502fb2d050ae7dc
e92dbc27e3f2011d
300414e006182bfb
29edefd7d42a0c11
20d32ddee4f9fd13
10fac31e180bf113
19f3eeb426f7d2d8
e22ce628c5f34df5
f1fb0efc283de0bc
1c281afbe50cd11f
04e61207411b1be9
e7f9e216f54ae21e
0fdbfd2b063ac503
dd10edfce7c3e424
14d32213fa2df408
0612ebf20102161a
0502fb2d050ae7dc
c91002fb0023cc09
250d01fb0255eedb
ec00ee25ecf11553
1bdc3d2b01fefef9
0d04120ae9021af5
fad4171914fc1311
e41ff619e2ed1f22
fe285712331ad4e6
ea09b84801f127fa
f1d1f309d0f7d6dc
ea0ae027ececfe23
0af041fe0110e2c0
f41a1df9b3230efa
f2f1faf416fffc0d
f90ed6f9eef9e516
e0aee8f33d2946ed
c91002fb0023cc09
250d01fb0255eedb
ec00ee25ecf11553
1bdc3d2b01fefef9
ece9aa07f1e70c27
f0f91c13f804c63c
ff10bf13d2033f37
3304210c1bee1eba
e120faf3e0e413da
01f2f2052f240b06
d520cb1400d9e51d
16d52e064d1105de
0230ed2a3ce7fb4e
19f51cf92008e8c6
250410ecf0fe0c1e
0be32703f7fffbf4
f6060b1a37ebfe01
edbedfe0410c08f2
f521032bd8193305
0313fb121ff03a01
ece9aa07f1e70c27
f0f91c13f804c63c
ff10bf13d2033f37
3304210c1bee1eba
fbf70c02dbb9fd17
dced5fcce8fce4f8
0417bd2b0af1f10c
23ba0e061a0609f5
c9f21d05ebef1c3a
dfe5ee30282bf80a
dc3ce51fd0101b00
f6dd08fc17ff10e8
1033ebe9fddff8cd
24e7241a251323e0
e0fbf1eadffe28e8
13b825f813e404b3
0cf6f52c0ef2ff16
1c24e8edfeeedfb1
00fcd619d1014d1d
17061e0a0d0533e1
fbf70c02dbb9fd17
dced5fcce8fce4f8
0417bd2b0af1f10c
23ba0e061a0609f5
f6dde6df1cfc113d
f80528071402e616
f22ad81c170cfa20
56dd4a2e430dfdee
1b0f11fdd7f3f947
28f80beeff0d31d4
10231932e23219fb
05e1f7bb1011f7f8
182cc110f3f0e60f
fae2f11d2839f8c6
fcdbda09e0f130fc
2aeaede91b420de3
f70514f905ee0208
220a0f091135d700
042ec8f7ca27fdee
ffb83de1fde3e7e7
f6dde6df1cfc113d
f80528071402e616
f22ad81c170cfa20
56dd4a2e430dfdee
06f320f8f6e50135
3dec31e1f21509f0
eb2fc22dd8283a06
150ce1dc160be5d4
0818f50edb122a11
f4de1c282331fcc7
03feec0c12e41827
298dfbeb1df9f8dc
e5dee2c8d01df508
40e30ebd1e2cf7e6
fa1cf2051ce7da03
08be2c1b270403ff
2d21b3ecc8f7d4ef
f9f22e07fb22d9db
0ae607010fed00fb
fe1afde71eeb0800
06f320f8f6e50135
3dec31e1f21509f0
eb2fc22dd8283a06
150ce1dc160be5d4
d8edd4fdf91b0f49
07ea1d012a2f27fc
ec18e5fcc24b054a
edea1122e727eeed
e50e11f1fd0a41f8
f9090c17e334e414
de1cc51a08f60030
07d324da16fc05f5
e62e0ed5f1fde217
29f7e4ecff0a00d3
0e46eb16e1f7fb21
f3ec23cb112e2f0e
f606dc2ef9e82702
362e13d31e02e4e9
07fdebdcccf2e8e2
d0bd17f64711cedb
d8edd4fdf91b0f49
07ea1d012a2f27fc
ec18e5fcc24b054a
edea1122e727eeed
1020f81bd601220b
22ee2d060af4f0dc
e9ef2e0cf80ffc09
26f31bfd201e09ff
cfc9e002d2a52f4b
fadd32fa3bf9e2d8
eef70107061e24f2
f5fb26f8fae401e4
0929dcf1053620fe
09da02ea36f727f4
f911e7d40fd40a13
edf05ac31432ebf8
e433db0dcd04fa3e
fea7f5f31c0e0b00
f3e7e3e6e5d1e526
ffd1d6f0d0282005
1020f81bd601220b
22ee2d060af4f0dc
e9ef2e0cf80ffc09
26f31bfd201e09ff
1e0fec16d9fbff35
12e9fb020b271cfe
fe27eb10d1da1605
2fc82e02ec1e1cfd
ebe7efea0b08f830
3b8b25f5eb08f0cb
e91f0107b5ee3413
f508f9fb0201bfe6
1319fa0a16d12b26
16073f2704e219f3
dd2c043ac2ca1826
1b0101e1321d120f
060ae7d3dc16e4ea
f83215dd10f420f5
1630fe2b050f1414
ff154d1d21e6e7e2
1e0fec16d9fbff35
12e9fb020b271cfe
fe27eb10d1da1605
2fc82e02ec1e1cfd
142905132bf20d0a
02f932b60feeed0f
e2f1ef0307ea0a07
0ffa1d17132c11cb
db1cecf2d8200f19
00ddfae83b0d1cf8
062fbf05e6fc1e4e
151612090b0dd8e0
dc18ef039a282804
02dcefaeea1a2906
f523d7fec62d02f4
dede1cee5a17e2fe
db0909f60bff0d18
f4f6fa21ee51ecf0
f6fde0f5fbeac750
1ce72f1ae51cf8f4
142905132bf20d0a
02f932b60feeed0f
e2f1ef0307ea0a07
0ffa1d17132c11cb
07e9e522cccf2e63
1ee81ffc1ff0f5f5
0d02d60ad0fab903
2ff7f63afa0c16ce
1714d108e80309fe
16d62ff5fafa0e00
e222f1f4feddfe01
04f624f604f8f1f0
0023f0f0ff062928
0fff1cf8f426ec10
cf1dcd31ede8f212
46ef39d73a041d01
2e1eebfa03014c16
22acaa2f3e180ae4
18f21536fb192513
e10312fa121ffbdf
07e9e522cccf2e63
1ee81ffc1ff0f5f5
0d02d60ad0fab903
2ff7f63afa0c16ce
f13ed00917deee23
02eeff08153602e2
1106fbe2d5f1110b
0cdd1dfcecebabf2
162017f3e7fbe8fe
f4d528b222fad4f6
e409f205ecf4f30b
0ab618f717ee0cf9
be21d7e6e11d050f
f9f9f409ec13ffea
f40bdec3b502fbf1
e10d34ea0f273fde
ee39e12a01ff2228
2d040cc754e7f6f7
ddd40cf9dfe8fe52
031d25e4d436d5f0
f13ed00917deee23
02eeff08153602e2
1106fbe2d5f1110b
0cdd1dfcecebabf2
fa710219f0ce042c
33dd211104cbf900
f5f6f7fcd4e5f5f7
f1cdf5032cefffc8
0de80d34f3e54d2b
02f8f3d70d1017d3
1fe8f6ef13e9d3fc
1bea25de4a1ee5b3
e9ffb60ddd082804
0a10461439d9da12
e036cfffebf9e121
13fff418f9fc0e0e
0207f31e17caea1d
22cb4109f81beaf0
0310fe09d7e413dd
07f50809faf3f7ca
fa710219f0ce042c
33dd211104cbf900
f5f6f7fcd4e5f5f7
f1cdf5032cefffc8
0d1eccf2f1e30524
1305fcee2901f2f3
f1581937c1fbd237
3e11402d05ff1edd
02140a04eae717d3
0c2629df221b0805
0704e9f2fcd8f620
f8a9f7ff25250204
f61ce60ef0f7fa06
05d442fd1ee2cd01
191cbff9e6f01a4a
1ecf1feffbf8f6db
2208d7fbdaf2162e
3e0af4f70fdfe7c9
fddc1e491202350c
1af1012ce51d1c1a
0d1eccf2f1e30524
1305fcee2901f2f3
f1581937c1fbd237
3e11402d05ff1edd
0ce414170205ff2f
11e219d2fe00d7c8
1218f802d9e518ef
0ee43af413fe33ce
e70bf8eae1133024
f3e9f636f81008e5
340e19e3f72d2be0
16baf3fe0c33ef0c
fc16a11a03f2fdf0
33f613f7352e24d1
e943050dc4fb0616
220c2cec13cf131b
e122c1fd04faf529
0c10f80e0c02eff1
fd2cdc28c8e9372c
0f182ce302581ada
0ce414170205ff2f
11e219d2fe00d7c8
1218f802d9e518ef
0ee43af413fe33ce
f015e41f08c3ee12
160735c4fd11e6ee
f830d41a1ce81730
e3d201ee4dfcf5f3
df20060eebd6bf2a
30e8400c1514f216
02fffa1819f7024f
10d8f20ce9e7cedd
dfedf5dbeeed37fd
e7fb00f420edddfe
e8fcdd43f40c1ad0
05e4012c0116f4d0
e62fe1b5bf2ad615
f0d91ee2281ae6e4
f1f0f5ffcacdd227
eff419012adf0cfc
f015e41f08c3ee12
160735c4fd11e6ee
f830d41a1ce81730
e3d201ee4dfcf5f3
ebf9fff2ecc7d1f8
3d0c0cf0f60ff9be
f33df012df14271c
2bf616d9f61624f9
091e0b0eecf8eefd
e9c920240833041b
ebf6e4e3ddf144fb
2d13fb2df9fb10aa
ef2d07e6feeffdf8
f2fd29d61626ff20
0420edfbe5062619
f0d819bb0afefed9
2d31c1f4dedf2f34
1d0a28e649cfbce4
09f3f51dcdf2dd05
1ad51ff4f4e10cbd
ebf9fff2ecc7d1f8
3d0c0cf0f60ff9be
f33df012df14271c
2bf616d9f61624f9
ba13c9ebf1bd2e1d
fcf8440e36eef301
3916d410ebeb1217
1be80ff8f22defe8
e8db9908e3fbd912
e2e3f5edf818dad6
15f7e343f019f613
08a9bf1c12f9eb0b
da2219ef0117062b
1ac7e4eef8101be9
f410f903d0d213f8
2d1817f23ef4ddf6
0b17d513d4e40136
faf9141dece7f6d4
1106ed0acf0208ed
34de18e5f61138e4
ba13c9ebf1bd2e1d
fcf8440e36eef301
3916d410ebeb1217
1be80ff8f22defe8
ee06cddffae63e31
18efd8c6062c00c2
1f09d60ccfdb222b
0ee5fe0728fa05e1
0efdd11accbee327
f4f81a0c060c0cff
de20f5faccf52546
fddc0efb19f6f41b
cf28c138211b0c20
facc220a261afe21
39f7f63eff0605e7
2dfd0cc50204f4d1
a63ff0060a20ea36
f6100f441210131b
0c0adfdbe1fdf20b
1bebf30a0df8e708
ee06cddffae63e31
18efd8c6062c00c2
1f09d60ccfdb222b
0ee5fe0728fa05e1
ea2125c6d4ede409
cde625c43b0dfbfc
1904e4d814111415
d5c8120c3e0feed6
da26c721f512081b
200620f6162fc71c
c62f072bf0102401
1e2edeb3fd14d9e3
00f902eff106f341
fcfb1828f830f311
1d1cd60307e3f133
34e710e10d00d3e5
ec19f001decfed21
13f0121f23041d09
1725b01ddb12dd2d
3cf221f5f1f403eb
ea2125c6d4ede409
cde625c43b0dfbfc
1904e4d814111415
d5c8120c3e0feed6
0a05e2fcfedafc3e
f6e10c0cf1f41e02
18d6f1f50ce94f01
ead12a00da0dc1d0
fd20f81ef805eb07
f92f310114f524ff
ba212ef3a808effa
1bd0630f3be2ded4
02ee001d03fb290f
27043ee7472d03d4
17fd1820cfdae409
15db0e1ef111ef04
d31be313e7df08fc
02cd24e42601ffdc
db39f0f5f7f5e413
0bd6e9df0bfeeacd
0a05e2fcfedafc3e
f6e10c0cf1f41e02
18d6f1f50ce94f01
ead12a00da0dc1d0
ebef2509d3f513f9
19f115e603f817bb
e5fbc9def2db1b08
011119fef5e6e340
ee2cc8e7ecd8cd69
f3efff030e3529eb
e717d8f5e1eb1a17
11b1050914fad0f1
f811d3ddcf2fef15
e8c5f3011afffbe3
f1e6271bdbfee631
d4fe23ec1ef40be6
f40ee830e3e31906
25c541e1ff2d14e7
d401e00f1622400b
f2e105d90b32d211
ebef2509d3f513f9
19f115e603f817bb
e5fbc9def2db1b08
011119fef5e6e340
071aeb11d4eb7d35
1bfc17300411cef0
e01c071d18130c00
06fe30c72f15f1dc
de06eafdf2f70001
f9dd05c015f1f6ff
f503ee2a2115fc17
e1cc521d25ee0ef0
ccfde1fed6c9020c
fee443ea1701fbe8
0615ffdcedfafd18
fac0fdfe14ec0d1a
ee2126d401c7e436
24d61dd3f1f1efeb
eefc020ccfd5cafa
ec2a161c332114b9
071aeb11d4eb7d35
1bfc17300411cef0
e01c071d18130c00
06fe30c72f15f1dc
f5150418040c1b0d
1fe713ee13f003ec
2306a91de8d44125
23da31f1201ee2e9
d13009e9cee918ea
11d1fb03234bfbee
010bee0a0b4443f7
eae71320260febdd
e42bf916d409db3e
1c26231ff81c0813
18f4d613fcf3c313
14151def15f43ea8
044bcc0023d82612
12e2fe162af6ebe0
13fbfb2b00f8dce0
19ffe9f32b06fadc
f5150418040c1b0d
1fe713ee13f003ec
2306a91de8d44125
23da31f1201ee2e9
e536fe17f8001cfe
10f229f00b32fe12
20eff6ecedd41343
edf71d03f4d1060e
fd292613ecda07e5
fcfb0321290906e5
dc2cf40dc7e2101f
400325f1e6ebfeef
da060f44b22b0a20
20db00f5fef22cbe
0d07e1f814dad5fe
f81eee082a08cfb3
f927c32aeade4033
dddc5211340b0be1
051ff907130705f9
30e84f1b171af909
e536fe17f8001cfe
10f229f00b32fe12
20eff6ecedd41343
edf71d03f4d1060e
28090204cff40a1b
4bee24f40113f4ff
d32cef11f0fe1408
ebc32b0601fcf2af
f115d50cd5f0e3f2
1d0237d4052ad20e
e0ead7f3c202030f
16ed050e2506d8c6
d4fc1113e9def030
0c04d50137c600ef
c21ce33515c9f205
cfc80aeb111ed1f0
0e0c1313cf09de11
edd52af81de2e9c6
3004cdfb38e6eb21
0bf11d46f20f0224
28090204cff40a1b
4bee24f40113f4ff
d32cef11f0fe1408
ebc32b0601fcf2af
d207dbfef1172d2f
06c3e6112343fce0
0fd602d801040a19
2fd71fe224d9e7f9
e045d2fce312e321
09d13e02f40dfbc0
ec290823d10b06fa
3421fded0c0113ff
1e22ff3002f83afa
0701331928180bef
19fcda12e817e816
fdd826f21d51fce5
3a1db407f2f1ce06
f707110b1df8e521
05eb1cf30deb2228
53dcf5d60e35f2d4
d207dbfef1172d2f
06c3e6112343fce0
0fd602d801040a19
2fd71fe224d9e7f9
fafa9ff6fcc2dc0a
29d617ccf91ed816
ecf0f71eaff81930
23e7fb02ff0ee3e3
f403fafcc3f901ef
c60e0fe832381000
063c10192c0f2444
f5cffc00f505180d
160be7e106f7d41a
10e1f80012fee1da
e70fa8f8e828f5f9
1fde2919171ce6ca
fe16fe0adcfcf903
08db01f823cac0bd
fef1e8fee1200cf6
38ee18e1014b19d2
fafa9ff6fcc2dc0a
29d617ccf91ed816
ecf0f71eaff81930
23e7fb02ff0ee3e3
f21ee619f01af0fe
11040ffd20f3d7d1
f10d34dffdf31102
28b6e8e51feffcc2
e5db15cd02cb191e
090d18df371f0119
e717d61fe8f607f6
f4d65131f904fea2
ffece9ede60a2f07
effa4400ed2112d9
1524ce50d92bd412
260232d718f8efc9
02142000cfb6f508
f3d91efa0d0aea13
ee53f4ed08f9f6fb
10f91de91326efed
f21ee619f01af0fe
11040ffd20f3d7d1
f10d34dffdf31102
28b6e8e51feffcc2
0913d2ee09221718
dafb3dfffbfdf6fa
e61c2cf31711293d
1e0d11fe1b04e9d9
e71eeb2aecd9fc44
eee61d0a29fae8f8
f93ef12af5eafe0d
2a073ff2f706fa07
0320d722eff4e436
32c413eb2018cdaa
19fefcf1efbafe13
1cf2f919532a1420
ec1bfff117d917ff
d6d6221444bf34f8
dbd1fe1fe712d8fb
1aec11e4182ad217
0913d2ee09221718
dafb3dfffbfdf6fa
e61c2cf31711293d
1e0d11fe1b04e9d9
eaf7d817f0f22223
07c91d171b0cdcf1
0c36f215da22137f
23011f02f3f74db0
fff9c829e7100a38
0be22005fcf8e313
1f1f10ff0dcb070e
110a0c073713f8fb
f410bf31fb0800e2
0af9e819cd182ac7
fd3ff035d1d3da11
231001ef0116d2fe
e1ecdfd4c5f52603
08c715ef2d12eb09
0404d1ffe404fefb
0dd5db0f2012f51b
eaf7d817f0f22223
07c91d171b0cdcf1
0c36f215da22137f
23011f02f3f74db0
ee04c822bbbdefdd
22f91cedcbf2190c
2c12f3e40ff9f2f1
d5e31ed72a1a15f4
0f17d807e3feec3b
11f30914d104e90f
e51ecedff1cb0e68
0a081835241c19ef
f11a1714b9fc1c0f
1ef10bc9efffdef3
c90b0ae9f0f232f3
18dffee1daf90edc
0102f81eb0e60631
e9f12d032ff3d8d0
e923e62adf1103fb
1dd50e141ee8dbc3
ee04c822bbbdefdd
22f91cedcbf2190c
2c12f3e40ff9f2f1
d5e31ed72a1a15f4
160bdcf601ecce3f
1e23370635cba4dc
e5ebfc03e8cc391d
ebc6fe090c1409f9
e92ed224f4e83515
23db30e2230f13cd
fe0ef8140d06002f
d01107fc201716f7
0212d61fcbfd01ef
12f838d72108170d
e91f0c2717e3d518
2eed0d3c040cf025
1a400ef228ec1e2a
0ed10b154106fd02
ccf017f0ea1cdb1a
04e02de01b0ccddc
160bdcf601ecce3f
1e23370635cba4dc
e5ebfc03e8cc391d
ebc6fe090c1409f9
fa45dc2fcbfdef15
36e71d401cfbeb02
cb0203152fe40320
e8d43af531fb01e7
0e24fc18d404fd0f
0d3836e910dd08dc
ef20f910f7c71b34
160bf9022a01daf2
ccd4f1dae4eb13f9
2a0528e5000419e1
07fce54d3eff24fe
37cd1f1811f0faf3
230c14fccaeff41f
f0dae61229290005
4455c513e3e2fd11
07e91011fc13eed0
fa45dc2fcbfdef15
36e71d401cfbeb02
cb0203152fe40320
e8d43af531fb01e7
052efedac907ed14
1cea10f8060422fc
1315f912e9f0ff1f
17df4f09061d1d02
13fdf2e11310ec03
1002ef1026f1e3ea
d80f14eff2e316cc
15f9360417fbe7eb
2d10f3070d15021f
00df241b1443d3bd
efe3fd1dc803d21a
3dcc26a5d8ff0cd9
c31efde7ceb82b3f
01f5ffcaeb16c6e6
0823d510da0a34ee
f1f733d43bfb10d9
052efedac907ed14
1cea10f8060422fc
1315f912e9f0ff1f
17df4f09061d1d02
2012b8c7e8001a08
181c06eaf43b0316
12fdf61ce415191d
fbf2350518eccbeb
ab11d1f2e129dd45
3aeafc2a172f06f2
fff50a1df20108e9
36d7dff8210905ab
23cdf40008c7f521
07db16f52f2be302
e723e90ecc37fcfb
04a41af80016e8f4
013ce24d05fbfd0f
fa001be6062315fb
0442def6dffcf333
fe0c05fb050cdce3
2012b8c7e8001a08
181c06eaf43b0316
12fdf61ce415191d
fbf2350518eccbeb
200dfc07e0e9230d
07f700ff1df70eeb
fc15fcd9b102e853
23050e0e1cf702e1
f339c201faedfc27
e6d919be14fc1606
14faf1d62fdde9fd
0fd51adb21eff606
fa26e12df8ff203b
05de1a361fc20308
de16e4fdec001716
fb0a0704e7f212d9
0b1e1c4ef0d60712
33fa3702441fa21e
f60bd40206de262c
450706ec03581efb
200dfc07e0e9230d
07f700ff1df70eeb
fc15fcd9b102e853
23050e0e1cf702e1
3c11fa26e002ef48
efc90ef4ffe8f5f8
e224c6fde8ec3bea
02c80821221cfe00
3259e535dd0f27fc
42e922fdeafbf8dc
dd1513dae30dfae2
131129ddeb0b61c9
062af8eae7cedd11
f0f60ac51601d1e7
e3f0e1e8e5dc0f39
35f82fdef4e8d5c7
ebfc05ffece700e7
030c290d262f05e1
fb01f0e5e1f12015
2a0e03e52304ffe9
3c11fa26e002ef48
efc90ef4ffe8f5f8
e224c6fde8ec3bea
02c80821221cfe00
ec0f0af2d7ebe5f5
14e922fd30d1fdf3
f52004dde6f8af1e
e5db0117361deffa
db18e4e3e7e51131
f8fc1dee2c23d8db
bcedeeec03f02b1b
f9e833cf040bc0fe
430fd02c120a2a11
25de072404301ce4
cc2a271db2cbfc27
07d93bdc05de0629
ebfde71c0efc1410
c60bffdbf6f201bd
bc15db1de2f0ef0a
eeec2611effaefe2
ec0f0af2d7ebe5f5
14e922fd30d1fdf3
f52004dde6f8af1e
e5db0117361deffa
23f7d148efdfd3e6
2af74c13b005f9df
f8f100f611d01022
1aed150c2a17e2d3
db20f20d090c2e00
fcd4f8221911fcd4
00fbdcfccffaf723
00fb18ea1b16f3bd
351a0deaf2f8e900
00dbed082e1ad02f
c71bf607f7fcfb08
fff72a1e3ff31402
d414e921dee2f81e
35d029f202c80ef4
12fd1ffef4dd0328
00cd39b23eecc7d2
23f7d148efdfd3e6
2af74c13b005f9df
f8f100f611d01022
1aed150c2a17e2d3
dc33d20cfac9f527
f7faf909371ec4f3
0eeed9f5fafff4fc
f2f4e8f12306cd0f
1b35d42f130c060e
410544f8ed1ae1f4
111ae1e9d2b11834
e9f421e715f81eef
dc0bf6e0f3160b12
f8f4f6e92b03eadf
e423f11de81ffe04
11df22e53cd80de9
bb1df932e4edc63f
33f81cfd0730eaaf
f82221ea1c32ea09
d703252b1534ec27
dc33d20cfac9f527
f7faf909371ec4f3
0eeed9f5fafff4fc
f2f4e8f12306cd0f
191e291110ed00e7
17ea00f232290cda
3d17050edddeebf2
37e732fcf7d9eddc
d731d921e6f0020d
0009e4080b0ae20d
19dbc1f5ced935f3
fedd12fefdd013f0
eff71af2e0f1f218
391013f80020d4c4
0311c4f51dff1b1a
ebeb40fc2ed7d1cf
e845d5f60205d100
03d03ee7f911f8d5
dc2de520f3df0d23
2411e6ff622020d4
191e291110ed00e7
17ea00f232290cda
3d17050edddeebf2
37e732fcf7d9eddc
111deef9d0f6f527
01b106ef2d0a0ece
f01bdaee01080506
efbe36de1611bee2
1102053807eeea2e
46c8fff432332ee9
e2e00ce0e0363ef4
1efe09d329e7ffe6
f7eef9060eeb3534
f0e5290ad41e0115
fa07cc22d4e818be
16d01f100df1e8f9
00ecec02dfe5fb08
11104b19fb25feca
e4160ef7baea0046
f9ee03f6e1f626f8
111deef9d0f6f527
01b106ef2d0a0ece
f01bdaee01080506
efbe36de1611bee2
f6f0f615e21d0c14
eece2a3b14d3eaed
be1018eaed1a0606
17d426d42322fbf8
e82eda12dde2313b
12dd0129ec2cee12
fd2f0232e229fa24
08d923f9250a2333
f015f5e3b81bf529
1ce531d7dc07e3f1
f617f92108e92a06
141a2d0c0f2dd6cc
39cdb12ad6dbf811
fa00c6f0fb0d18e5
e805e8fae9edee20
f3dc1904053d19cd
f6f0f615e21d0c14
eece2a3b14d3eaed
be1018eaed1a0606
17d426d42322fbf8
051cbad009e3f611
18fdf0f1380110d3
e5f8fc07ea0e0021
0fd7dce4fb0500da
f1f8ef0cfddadee3
18d224e924dd0700
df17ea10e9e7ec1b
efc00ff7061b22e8
ef07dfe8e93d333a
15f726d826e0a4fe
4433c5150c09fb2d
09030b083bfd29c0
da020400f8c356cf
0912ff07372bebd4
eb34de1b18d215f0
fafc270b102604ee
051cbad009e3f611
18fdf0f1380110d3
e5f8fc07ea0e0021
0fd7dce4fb0500da
1a02ff04d9eb01ef
ecd516f105ecfef0
1220f50ef7230924
36104fe8f6f3f3d8
ea21c10c1ce7e2fe
f7fcc3010c27df00
0e0ebb26c70bf35a
0e1922f23505efc0
1748cf2505ed062d
ff0a003d28e8f3d3
ac481d0de9dc19ec
15c923111119dc00
cf23cc07f3ecee2b
0f0dfae91935fcf6
1f0112fed8fefbca
28031317060cfce9
1a02ff04d9eb01ef
ecd516f105ecfef0
1220f50ef7230924
36104fe8f6f3f3d8
21eae407d7c60324
06cf3fd003deec06
eb38e9edecf83d4d
e3f1fddc1511eeda
fd2cee0602fbe817
fafe220b211fdff9
ffebffd714031df9
1dd7250b1e0d2503
dd0ac4e4d70a0631
15d2fc025d1ef843
1f16e929e8d7231c
09f9fe2c1b2e21f1
dfef011a0d1f1d24
3cde01f0f103df1f
f602fa3a111dc91e
1be422ef1e0c1ba3
21eae407d7c60324
06cf3fd003deec06
eb38e9edecf83d4d
e3f1fddc1511eeda
d93ff1dff81d0b43
0dca1bf62d2c10b7
f9dcd5fac0fb0128
e1b92cf2090b0804
e8dbfccf0de7def8
0d1318fff5e838f8
f01dcb0edfff12e8
08d914e7fe2fd2e9
edecda26cf2f4a0e
36d021ebfc3910cd
1d3400060edb12ec
18e61de93723c9ed
0ff90b05c81301fe
46f529ef2500f8f4
161d1600fde2fe12
dd08edf2edef03cb
d93ff1dff81d0b43
0dca1bf62d2c10b7
f9dcd5fac0fb0128
e1b92cf2090b0804
fc3ad9ee222e05f7
e71916fb2409fc01
1c03a1efe3d61e34
2bef1adc19dc0ae1
220a13e0dfcdf457
0ec7ffee1c1c0ecc
e91cef1ad2190614
20d54ac81e1cecd7
0443e502caecef1b
f9ffdb12faf0f5f9
22e70c030de81e31
0ef248ef10171212
f434d8ea04071d0b
2617f9020f07e9ea
d1330a3212dcfceb
3c20f9053c12f01f
fc3ad9ee222e05f7
e71916fb2409fc01
1c03a1efe3d61e34
2bef1adc19dc0ae1
0e0a0003ead41149
d6e616f337f42cd2
d71dd8d7f817ed16
ded628ebfcfe32e2
fa1ee4ebd704612e
0eb4e0d3080ceed1
e6facef7f8eb17ec
fadd3b0c2231d90b
c9271af308beea05
2bdb18fd0de210c8
feefee0f09ed2801
daf31fe93619111e
f5ec024bd20bea04
0af72afff6fdc704
d5f405171010f80b
27fb1e1a3714f8d5
0e0a0003ead41149
d6e616f337f42cd2
d71dd8d7f817ed16
ded628ebfcfe32e2
0fe4c55213030136
e0f025d2f6f2fee2
e531ece5c7f826e6
34db48d829f20ffd
17fce918d50b2d34
29e3fae203dc02e1
1f0aeceafb171a1f
25e8fb29121a0823
f417e20428dc0405
32d91812010b02cb
02f0c014c209f920
3f03f935f71ff509
f9251739bcdceffc
07f607033d37efe1
082bf9f01bd42136
e6e2fe182b131bef
0fe4c55213030136
e0f025d2f6f2fee2
e531ece5c7f826e6
34db48d829f20ffd
1409f81ce50300ff
03eb2f0714fa09f8
e617e9e117c7f236
3b020501f01021a9
e6fce3ff10ec0426
ffe826f9472c00d3
121be11e0030f823
ecd20b132400f0fb
d509ae58c902271f
f8f1194d0706090f
171b30000edb00f8
1db32721511cd00a
d9f2f520d31202e7
24be1cc7ee18fbea
22fc0b12ff031c23
131a03f72906e1ee
1409f81ce50300ff
03eb2f0714fa09f8
e617e9e117c7f236
3b020501f01021a9
061bcf1914dbfc1f
2a0210d90407f0f4
f4410e0ac7f0dc25
3fe64204f125dc18
1233cb28d206d50c
efe003361912e8cf
f70eba0aee2bdf2d
e50d1eef0115dbf3
3d140ad9f6bd3310
240bdb2af81920fa
ecf8f20303150f00
e9072db70ce21efa
e607f008ae100bf9
2df2da051f13e6d6
fb43da0bf2e6202c
32f212f929fee3d9
061bcf1914dbfc1f
2a0210d90407f0f4
f4410e0ac7f0dc25
3fe64204f125dc18
e20d0e0cd7fb0d2f
10cc1204460be4d8
f426feedd2ecef2a
16fe15f8171efb32
0734f6f134040813
40ee2d034e23f3c4
02f0fbfa1e14ea0e
31e2311cdf1ce212
3342da1605e3213a
01e0eee8f3f6dee9
c8e8f9f7daf5ddf1
04f91efa2a120bfd
0c3ae933f7f0ffcb
db242eff0aefdfe8
16fff134e511fc09
21fc2bfb2e15078c
e20d0e0cd7fb0d2f
10cc1204460be4d8
f426feedd2ecef2a
16fe15f8171efb32
1411e1000ad5fae7
19b22f07181503b4
ef0fe3f60826f503
2afa3fe6ff34fdee
d21cdffb1fcffd28
0515f7c8272ce1e5
fe0eec04fc32ed24
16c21615ee0df103
2506f1071c093af4
56ce25e9132bedec
001cdef8c2eb1bf7
0317f2f51c0bfcd9
22f5e9d2b4fdde30
1ca8f0eb27e4fcd7
f6d80733bffe1415
da010d0324ec0602
1411e1000ad5fae7
19b22f07181503b4
ef0fe3f60826f503
2afa3fe6ff34fdee
e806f2ecdeeaefdd
21fef81c2c2601e8
1ff108e5fc18380a
21d00af20116e2d2
041ee0282aee1f06
1ac426fde7feeac7
0af9f5f9daedf8db
f5bd162938edf2dc
0a0cfa00f9c80323
ef0e0f0706e30b09
f318a502ec023d3d
33c60df9162105ec
e81cd435e00cda1a
2e0813f8130a46dd
19ece619b7c6124c
0be4fab308e0f21f
e806f2ecdeeaefdd
21fef81c2c2601e8
1ff108e5fc18380a
21d00af20116e2d2
e5ff0f020bf13b09
3ea9fde31adde705
0412fb1cebe411fb
190304e9f72740bd
fd45da0df0ee1511
240525ee05f7ded1
eb20d1d7eee8f331
f0d62a0ee9c8f30e
03f3fe1edfe4d8fc
f0c012ff400810e3
0b1f0defb0f2e8e7
f9e5551111fff2e3
d4effff0d6f62928
0c0411d908f8ede3
380bd820d7db2d3d
262b0f0de12d2004
e5ff0f020bf13b09
3ea9fde31adde705
0412fb1cebe411fb
190304e9f72740bd
fc38c813d9011517
ffe9220413f8dff4
2feb21fde1ee0d11
1dce1cfad13aff01
d7f0d008fdfbb507
30f411292432e513
c71ade219d0df612
fbf0ee22163cfbe8
e4ece92c08e5fa1e
06ced0eb2cdafb04
19e7eb2522130f10
11d53400f8f503ed
1155cb0fd3010a4b
f70239f4f704dddc
00f403e2f30c2c30
20e2fef0342510ed
fc38c813d9011517
ffe9220413f8dff4
2feb21fde1ee0d11
1dce1cfad13aff01
fafa0820ede22d15
e6c810eb102edd25
c20dfa1fc8f9fb14
20e719c10f020807
0c2abc0b030c10fc
f7f919f41c3b07d2
fc133fdef916e84c
47de470e3a063df5
edf1e524de0bf909
201827181c0efdc9
eb13041803e40008
1501241ddffbee20
f81cf604defc371c
f6b2e3031b0dfdd3
44e6cdf0d5122a2a
07d13211e11207d8
fafa0820ede22d15
e6c810eb102edd25
c20dfa1fc8f9fb14
20e719c10f020807
d9eecdf1060c0a32
1ffe0609234cfc04
2f150621cff92d00
020ff01a2f1300d6
d9f7ec09a5e2e816
0fcb06eb03fbf107
f91bf618f8ede440
f3070cc70ced17f8
d5321115dbf8fb0a
029c3dd2fbe5f4d1
ede7e6c3f4fc2922
d91d45f5e10ad505
f438fae5e1dc07eb
fad01bfc0012ba0a
d806e1f800e6dc4b
0cde23eb0ce020f0
d9eecdf1060c0a32
1ffe0609234cfc04
2f150621cff92d00
020ff01a2f1300d6
ecfeeb1bfcfb050f
1addedfa1739a8d6
f8e9e404ffd91a0c
0bdb400318ec09be
df0e9e090eda0efa
4de83ac7030626e9
1212ec18fd041e03
0bedfe0621f0fb0a
00fe1dede3e2e616
03a6fbe01b20cbf9
d2caebe9de032c46
eef8ed1311f32828
2008f305d918e842
ffdc0b1c2b06f0f5
013afbde04f2ff22
f6e236bd22082afb
ecfeeb1bfcfb050f
1addedfa1739a8d6
f8e9e404ffd91a0c
0bdb400318ec09be
07fef3fde5b5f916
09de1dfa3ddadfd5
0211f2f1002ef4f8
e9dd15b7141beffa
ed13bcea01c90208
2de608ff3e06ef1f
db0d161f1a1a0f1a
f6e7e330562006fc
c81f1007ecade60f
0dcf09e4ea1023ff
fe1cbf0dcc07e313
07f932d931f7dded
01e71b0804ee2449
f2f3580fffe9becf
080af80e10ee0e17
22f02910f4e715cd
07fef3fde5b5f916
09de1dfa3ddadfd5
0211f2f1002ef4f8
e9dd15b7141beffa
eef6e0fbec011137
22a331f2211f06cf
3709f5fcecee222a
fdea02e518e3fded
f819ed00fdc4eafe
1bdc21ff2813f411
c4ffd42be912442a
e3050907ca0befed
db11fc0c060e0dfd
34deffefe31d25c1
e0ccfe1f010b0d10
0123121e201417ff
252af4f7a4d541f0
24c1191616c71ef4
182adcedb8d8e7f7
fef119d0050e00ce
eef6e0fbec011137
22a331f2211f06cf
3709f5fcecee222a
fdea02e518e3fded
fff3b644cde9f702
d8e6f9eff3c01ada
e413af33c5ec112f
1cfddff40b080103
2fbfe9ecce092c25
21f21e1820171405
0530de27da162823
22ee1a131a2706e2
f635eb071aebb219
14c922fb052003e2
c219fde8f0f9472d
2afdf91902fdcf0c
1225f610e4060206
00cbe7131638e6c1
0a1af7050be6eb15
11062ef40704f326
fff3b644cde9f702
d8e6f9eff3c01ada
e413af33c5ec112f
1cfddff40b080103
0423d9edda05cff7
0bd034fd04f01c19
36351dfcc4021734
26eb2fda1c1dd7e1
f3032ecbf5140415
170e1aea2f132aec
0606db1efe15f928
02bd03f22d0dd4de
f716c604ebc42c25
30de45df000197eb
ef14d11621f301e3
f031f8ea2f0303d4
d408efd9fec8e131
22ff0be10df9081d
fdeef0e908f20711
fac6efef151304d2
0423d9edda05cff7
0bd034fd04f01c19
36351dfcc4021734
26eb2fda1c1dd7e1
21e73020f5e1f807
f4f424ed13ea0c0f
c30be0fc0eeff953
06ee134454d7030a
ed1ed01ede1c0f29
001b33131931f9aa
0b2aeef3edad0af5
26be160e25c4d8ed
fe17c8fcfbd82fe8
e7e922e301f40dde
f828ec0807e9db13
1fdc18e8070df3ec
dc13e8de01d60aee
2803d6042113fcd0
0409f623eaed133f
00eb0eac15f0f117
21e73020f5e1f807
f4f424ed13ea0c0f
c30be0fc0eeff953
06ee134454d7030a
dd211c1be2e0e436
07ea1f0aee1a04ed
f22cb8e91204f938
16fc1ae52b18ebdb
25080f2aecf81545
01f71df328a436eb
17e10ddce0f91b09
0c1615024004fc1c
ea35d50cd6e22514
291747ded9fb11f3
ed3a18def3d93226
e0e8ffd4f2130543
dc39e50fe2071415
09c71f1f27fdddf0
05efd71cefe214f3
23ec0b080f3015cb
dd211c1be2e0e436
07ea1f0aee1a04ed
f22cb8e91204f938
16fc1ae52b18ebdb
e2260815dded3c2a
ed27381af4f121fc
0d26ad18c601f816
060339fc0c19e6f6
fb2302afefdceef7
61f2ec0a032e3012
d704f1f7e0f03e26
1bb435db04ec1ed4
1b55fd14d4e41d32
18f71dd8feea09e1
fceb102723defe27
06dc03130912e4e0
0dfb052dbd1beff4
1a07261afefde004
170cf21dfaf2131d
f1ea11f73d0af7ea
e2260815dded3c2a
ed27381af4f121fc
0d26ad18c601f816
060339fc0c19e6f6
db14ca070ed7500f
befc1fedd72723c4
ef0ff2e9a3e4e538
470c0a09fffee720
cb2efc0ee2130612
f8c3e8f40f12eaff
e110fe10dcfc2216
33e2f41b06edeed3
0029ec1ce6fb2cf9
fdcd08de190c0ae4
13d9c321e0f6f51d
fcdc0bedd9132fdf
30e5d40bb915e300
15d30b2331f9f8c0
e714eeeefccb090b
000b46ec03fcf516
db14ca070ed7500f
befc1fedd72723c4
ef0ff2e9a3e4e538
470c0a09fffee720
205503f7ff14ec05
13c82917f2e5d1e3
eff0d3e8f4db2f08
18a4fed91b2df3f3
f8c3ded603ec004c
32d23735270f20dd
fd161211cc2c290a
1bf418e0132ef2f5
25f60808f00107fe
e8dd2fc634e9f5cd
040add06ce08dc22
ff1613ee25020cef
e1f5d52904c9090a
25d810ffee09e7cf
f3ede034e8da0113
19dbd817060b112e
205503f7ff14ec05
13c82917f2e5d1e3
eff0d3e8f4db2f08
18a4fed91b2df3f3
e317170de0d52d02
0b13e9f6270b1fe2
f7fafddae605df0b
45f722e208d009f6
c122f30fdfc90c27
ee1035f83eda06fb
f4448cfdb6ddf923
d5fa0917020cda27
0812de0206e81b25
eeb83308f006ede4
ebfc0843ed1beff0
f7f7ecfb1e200ae1
f511fc1613bb0f29
08ed330df9dcd6f0
cb22ebe3e904080b
dee004d7fc1afab2
e317170de0d52d02
0b13e9f6270b1fe2
f7fafddae605df0b
45f722e208d009f6
f427e006f5f8e53d
f10c07e12d19f40d
0eec130a163108f4
28ff2e071921d6c5
e8e7d8effc15fb27
06dc23ee31270ddf
f128fa08e2d50325
09fdec3a5cf5d1f0
e90db82bfb04153c
f5ab08ef150225f4
f861e1fc150912c5
fcd20d271d0e08e8
e421e10015faea1f
371903f00232d208
d8f4e816b9f7fd14
c8040bcbe816efec
f427e006f5f8e53d
f10c07e12d19f40d
0eec130a163108f4
28ff2e071921d6c5
df1616d0e1001408
1febe6fe3310ef23
f90bdbb6e8f7f91e
07e5d5d8e1fec703
fb32dd20e3f1f049
06ea2af937dde602
07fed008c10af20f
f3be1eea011cf3f2
dd20f6f91be6fb21
3eea21f55ff4ebc9
f202013ff5f4120c
fdd855ebd308fae4
2617d921dcd60702
e0f307f9e3ecff0d
d2d1e1f201d8cf4e
03060d042127fae8
df1616d0e1001408
1febe6fe3310ef23
f90bdbb6e8f7f91e
07e5d5d8e1fec703
f010da2bece40fb4
fde9e920eb0dfa04
0830f1ecdae41a03
2cc31a201318dec5
8e10f025e813ebf6
0af62c1e1a000dd8
00fbda00e3fd1e0b
06c60afe1c1a3fe5
e11de20ad5e00014
011cf5f240fedecd
291a00fa03ef3631
f0312303fe0bf0f3
e220e60ad307fb21
eebe37a7eb0716e1
0603caf9f815e3ff
fd0adfe9fe10dcb6
f010da2bece40fb4
fde9e920eb0dfa04
0830f1ecdae41a03
2cc31a201318dec5
0dfdf7ffd2d90612
02b401f72a0dfb11
0d2f20f7e6e42b1e
00d537ee0908ccea
b92cf2efe909fdf8
231a5cfff54509fd
01ffce163fe2043e
f8d1fed5202cfa0f
1d25dc16d71a3714
f40ce0f5f8353aec
e30bd60cd81ee40b
0b2319f825f7eebd
f31ae4e2f8fb3417
2bdf18f22b1535e8
ebf419e80748fb2a
06ea23ee28f9f2f0
0dfdf7ffd2d90612
02b401f72a0dfb11
0d2f20f7e6e42b1e
00d537ee0908ccea
ebf4fe09f5f70f19
04092eed180800be
de2fc0e9beed0a48
05ff4702f4080fee
0820e4faf5053d03
21f9121dd721c9fc
0ee8f836b70ef00f
1709f61901e4f823
1a3a0313c20216f6
0bc003ca061612f6
0a11ef15c5ead84c
0539e105202801f1
c540ee2d16ecef2d
ddc524152405e7ec
fb16f7f3eccc20f8
32dc2dfee3e015fa
ebf4fe09f5f70f19
04092eed180800be
de2fc0e9beed0a48
05ff4702f4080fee
