d2eeef081214ec21
1129252af63d13e0
ffda0dde2507f415
e9fa2103fff91ff7
c6f9fbf41dc4f716
fae9160804340cf0
f1de0ecfd521052b
ee2de3362bf40eba
db38bdf535d502fd
19fdfb29e23effca
faf8fa0436f9f3d1
09f8f712ef173135
e10b1ee9f4f6f503
4c0510cd48f51312
f2fc0fcd1be6d3f1
00ebf5e3223c29f6
02da00e8f1f0fb2e
05f5fa16e70151eb
02f30b0aea05e203
28bd1429ee130104
06ee06d002dbfe0f
0efa300cb03c0adf
19cbf306f9dafee9
e30f10170a191a1a
e7d9f0e321d9e2e2
1fda390815e918aa
aadf00c81cd60803
29faf548ed261021
f21f03f0e9250aeb
443706e3ef0afaed
c4f0e8ea0d01c936
ffebf4e3233b29f5
01daffe8f1f0fc2e
05f5fa16e70250ea
02f30b0aea05e203
110924110b3b2dce
38c621d81dbcfb2e
1614f0201eeafaff
d5fde10301d5f2e4
1dfcf421113123de
b640e7fb210b1c1a
1306f6001312f119
0b16e2cf30e3be39
4c2005f4efde540d
fcffe5070c0ee610
040333120ff21d27
11f5e902e90bee0c
3d25020bc73bf9f5
e2031ad520baf4f8
200f06ffe91015f9
060be8bbd5ed050f
110824100d3b2ccd
37c520d81bbcfc2e
1613f1201de9faff
d5fee10300d5f1e4
29f00128093218df
c5d2f70422e00716
1808e32bdf270d19
eb0c2312e0fcf701
03111008ecef0ff5
f32eefe1f6cac300
28f237eedece35dc
cad03a221c02f610
05e8f5312726e5fd
14160add1106aa06
13253b210d0bed30
09e70ae142fa2003
28f233381517ecec
f9feebe9e0d0ea1e
271b3bf90d2f39dd
0aecdaee12d1d61c
29ef02280a3217de
c4d3f70521df0815
1808e42be0280d19
eb0d2311e0fdf702
ccea113c05111229
ea13baed3bcad7ff
ea0de914f71e18ef
d5ec000c170fe629
09192619f63527f0
ca25fda9d4e2f840
04f8e4e9f74aec18
f9edd2f92d00e80a
43ec3efb172c2be9
c42d0ad913f9f9fd
3210171d220f1be3
d1eef311dfeb0dd7
0037eb26090b23cf
dde0000e05eff838
0c1f1508f309e4f5
08071ce81d26d6e7
cceb123c06111329
ea13b9ef3ac9d7ff
ea0de914f81f18ee
d4ed010c170fe62a
14fd2533103307dc
caeef8cf1a10f0db
f1d41e200f011e0f
ecd21df30becca10
0c181df70b1535f4
f33afd10340cecf0
2be309e7f30a3217
ecd0e8eeccfb0443
192316110e3ff5f6
dc10ecf8120d1c1f
2bc40e4ce147ecd8
1c19faf7eafcf919
1fef0c03e2271ae7
0bc80bbb1edf2407
3a4df5e2091e30de
f6fae3f5f4eac3eb
14fd2632113307dc
c9eff7cf1a0fefdb
f0d41e1f0f011f0e
ebd21cf30aebcb11
5cfb2239eef80deb
f514c21ad5d4f2e0
0ef9fcf9042f1003
dde2eeab26edc2ea
14d2f117d0ef0bc3
21f7d8d916f0e123
1316002bfff5ff2a
f4f306c8b9f60f2e
0d172a0bfbf104df
07ef120213e2aa03
1efef5e9e8233526
1ce5f5d4fac3212a
14f12c08113323d1
d8ebfdf906d6060a
34fa0c0bebff06e0
d50d0c3af2e40708
5cf92338edf90ceb
f615c21bd4d5f1e0
0df9fcf9052f1003
dde3edab26edc2ec
eb0cf4f21b2215d5
bf0b0fec04d7b504
3239140bf1dff3d5
d0fa12fd01250f14
26e81225421bd9b9
07d1f2ec1900f5e4
20fefb10f2172a27
fe13c1fddec9cdbf
06e923eff90e2ad7
eaede0b21cb615f6
1a030e26d90f1ee5
21eed81603e1e6f6
2ceedf2d11f0fcf7
010800f3ede7f716
1ae61f34ef4123d8
dffae8182ef0f42b
eb0cf4f21b2114d5
bf0c0fec04d7b505
3438140af0dff2d5
d0fb12fc02250f14
07f51d05c7381b0e
c70bea010eb5f114
2cf214dac2fa0af9
f6f4efebdfced5fc
15f431ebf609feec
fc02fd01fcc5ec30
d9221417ca042bcb
da07f0dee70205f7
44f2d323e22331fa
d7e6e4c130f31b3e
c939f5013a0a1b09
ebf4ce0edbeab115
1e0dfd160aeb03ec
e930e6e8d0f42424
3aff0237141bfd12
f90a04d3f30bf7eb
06f51d05c8391b0d
c70cea010cb5f114
2cf113dac2fb0af9
f5f4efebdecfd5fd
0ff401ec0a0e02e3
f01bcb0f08ffea06
2d14090908270500
3811e7b7bdd7dcfb
2cfa22281bd60d0b
03e3d3c42abdf61b
5611291d0c30ffee
eb160920d915f115
1910062333210cee
e9fc39f21ee8efe9
161e2404ffe82fe4
e5f1ebfb0eee0221
0724dbe709fe3d02
ff13d7fc34b2e6ee
f9f82235d316fcdf
bb2c0ff22bd80c47
0ff401ec0a0e01e3
f01bcc1008ffea07
2d13090809260500
3810e6b8bcd8dcfc
2e100e2a0e1d1ff7
dff9d72e170efad9
0f14f922fa38310d
161115d80915ea2e
39e3033cd82bfff9
201320e001d526cf
e62d250ae11eefd5
f5f8ca0cd7d90e2e
2bff1921d6f226ff
effacdf2061ecc32
fadc1a11e61301eb
b6021dcae6aade25
2a253de8f3170716
f90ef3f8dff71323
31f9f4f51c162ae4
e60af70fcbf3d422
2e0f0f290e1d1ef6
defad82e180ef9d9
0f14fa22fb38310c
161015d70915eb2f
21290607460920f7
faf4cfe622e91c0a
062d0510d419f7d6
08f62df0d7dafa07
41e9120ded4031cf
f202abffe834f637
fc2e1fdcf81b2bd0
06c6f1fe380df6fb
1ec9171afa36f6f8
dc14d200e9f9ed18
102e0024e650071c
f8210905d5e2e716
12defb44042af40a
c92b0afef3ddf1e8
2ed60427faf03adb
ed11e1ed0a11ee01
2229060746071ff7
f9f5cfe721e81c0a
072d0610d41af6d6
08f62cf0d6dbfa07
1209173642f71806
e8140c0dc0a91ceb
c51408fd12170df3
e2fa07f2eb230211
42001301ec1133d8
1bff0ce0dad6fb42
23deebec16023906
e50acfc9fbd4f1f3
fc0d5d22d71e22fb
ded2ebebecf5bd15
11e006cec30dd5e7
ec02e1d808dd0c0e
4dfbf10be30105fa
d414d8012fd00511
1c11fd03e90b2acb
fb0ae1d305f10213
1208183542f61806
e9150c0dbeaa1ceb
c51508fc12160df2
e2fa07f2ec230211
09283319e31fc2bd
1f2dc6eed91af743
1fdc3d32f2061a0f
f915f1080ed9e410
400000da1d24f5e5
c5fd1dd806d7eef6
373d0c19f53b08f4
02f1e3cdf2e2efde
27fafef70def33f4
f32304ed16f2fd1a
140314fbe465ff2f
ee03f01c02fcdb13
02dded19121109f6
e9ead6ffdc1c042f
2516082eda0e59ca
0b1100fbd1f30308
0a273318e41fc1be
1f2cc6efda1bf843
1edc3e30f2071a0f
fa15f1090dd9e410
2d163f3df90bff01
02e3d4f518eb1237
0cec1ff91429042c
fe1022e107dbedf1
07fe1ef0f2130216
16f81cec05cfd0f3
fae7231ee907ead2
fc09f50ae1010d29
371e14f125211ea9
f1f5ed0224b3fd1b
29d7f22bf225fcd3
d2a6ebf01423c9fe
46f91d0b22fb02ec
f43614010dcce115
0e0b20ee3e0f1208
da48e6cfeb1acf1e
2d15403cf90bff01
02e3d4f617eb1337
0bec1ff91429052c
fe1021e006dbedf1
2aef0f0108422baf
c61605dee00faed6
350e1308d222251e
ad1ae3d829040f35
1af2f70d0b541010
07e7e2e8e8d50b0b
00071e0028e5e9dd
e813e004161bfd08
d5f72d2436f728cc
f8d0e0f1e9f2f904
1cd8f4fff528fab8
e718efef0ee5e727
21e80bda0c06ebde
f7afeff4fff6e819
0bdc1a05e32b0115
11fc04e0f3d206de
29ef10010a422aae
c61705dee010add7
350d1308d223251d
ae1ce2d829031035
1903dcfd243af704
1226e705fe07f43e
152c12ff16ee49d5
a0110711dbf6fee9
351bfa05ff04faee
dd1bc3d808d3f41f
db0a251c0835ee10
e30ae9473ff71808
0b092b58f41710f2
d3fcdb08da1b0421
1bfc3527e0f613bd
dd0b11d810dceeee
11fb2b04f14218f0
ff15f80608b6d80a
f7edf91226f242f0
0208fcddd7e62215
1902dbfe2539f704
1326e705fe07f53e
162b12fe15ed48d4
a1130711dbf7fee9
e805eaf2f9ff36ef
e9e3ccf322eaebfc
30ee1104f3f2ee07
e7d910ddebd301dc
2ae318421a090804
d80ff6cdf206ebf8
221c40ec3b19dfbb
c300e20202ffeb04
13f70deff62a20f7
f121e003fcc2ef1b
00ee0815d91efacb
c30de30cd610e829
3e410f02092d11da
3e101bc2e4cfed05
1ed63906d9f2debb
3130020fedd1de0b
e805eaf3f9ff36ee
e8e3cbf421e9ebfc
30ed1103f2f3ee07
e6d90fddebd401dc
12d313e52c1d2d00
d924a703d604ef22
e6eefe23183cf1e8
b92bf41be6002448
2cf03101c124f202
e400df0706e5e608
f8e82b3121f0fee8
fdcce7f605cfd5f1
f21a270aef173ef8
ec19dc20eab50d10
f90fee0611f303f2
e01c14b10efde2fe
1821f13c19e818e5
dc06f02b08d602ef
3511e12ad9fce9c4
f6f6eff3f9d6eb26
11d313e42c1c2dff
d925a705d605ef23
e6eeff23193cf1e8
ba2cf51be6012547
351930e51015010d
ebd3f527f9c5f921
09f6f90fef1301eb
e4f2d11119c7cbe3
01151d14f0eae7a5
0bf8eff629befe10
2aec17122d0218fe
d0170eb5fad4102d
1ef6fa0810fcf7e1
f6f4c0c2f5e3ed0f
051cf90840f22e1b
fd05fcecc7d6d119
3ad7132abe02f1d0
df40e90f1603ec22
04f506dbff1b0ce6
1143d8f2c2060ce9
351830e41014020d
ead4f627f8c6f921
09f6fa0fef1300eb
e3f3d11218c6cae4
01f60b3c121add21
9cdfe9ce1302f205
eb0e08f4e52837f0
d9d9edfaf4fa06f5
fbf50ac9143cfc04
08f9e8de18f51700
fde73011080731f6
082a1108f401fc1e
0ec5161c1f1a39ec
daf6ee13f2f3f601
24fa1308fc1b1dc9
fe0efbde370fe443
5215680a191dcce8
f90bf3fec6e4ff39
25c1fef914132aaa
fbf90302ecd718e8
00f60d3c131add22
9ce1e8cf1301f206
eb0f07f4e62936ef
d8d9edfaf4fa06f5
2a011a20113cdbd8
f3f8d10b1006f5d0
f8fe1106e52f0c03
d512e8f80ccdf9ef
210f2dfe330811bc
072af8d8f8e0e708
dcf0eadcf9f218ad
f9d2d1e3f0d122ff
37eff301501ae1cb
13240b24beede333
09e9561a081621e7
d70ffdd4fbe7b9fc
191ff912cf181fff
e0fbebf7f0e5f713
21c51a1ff0e7dbdf
cd00f517131dfafe
2a001b1f123cdad9
f3f8d10b1006f5d0
f8fe1106e62f0d03
d512e7f90bccf8ef
33d10b09e22514fc
deffdcd2ec160722
59ee040939fae9c3
f611de19e4ee0e15
36dc31060c24f907
13f153f41efdcf01
040516e5f2220ab8
f219e7c4dde4f40a
eade170a29e106c6
0609f90dfbc5f30b
140b49d420222715
ec09efeefff7f02d
d83e29210e14e800
f3f2182108cce20f
300422f5042bf800
dc2fd8b42406f107
33d00b09e22514fb
de00dbd3ed160722
59ec040939f9e8c4
f611de1ae4ee0e15
f5ec0ef3331beedb
e7f6cc31e907063f
3c091704042906eb
f4fa2af8e72ce61b
1cd4291d26100ba3
e22ff9ffe516e818
f2dc1a0a090738d3
bd07e1dc1dfa28ec
35ee0f16100df2fc
0905faf805dfcffd
0d3316e51f2b03dc
02f309090fd0ce32
011334210e20d83a
e143bff0190d1437
fe0f191dfa3b040b
eb150df010bee7d0
f4ec0df3331aeedb
e7f6cd32e908073f
3c071704042906eb
f3fa2af7e82de61b
18e4ee10f2e906fa
0424d3e8af0bc114
10fd253129ffea01
f3220ffa23f41ff4
00dffab9df242a08
00cc0003f605032f
12c52b0f2d51f9f6
c110dd2914c0de49
12242b310c2d0cdc
c1e8dcf6ef1af110
04de260e0c0bf7d9
04e2e3e60ef4ef1c
0504e7091e49ecb5
cbfad3fb11f30728
12e4ee040c07f120
f320ce09e6f5e2eb
18e3ee10f1e906fa
0524d2e9b00dc115
10fd263029feea01
f3220ef923f31ff4
2abd102fe8ef1b07
ebe7f6fbca0af526
0ad1f3182b2827f3
f21b00f9fae2092b
e3131a141a31edd9
0dd8c2121bde2423
300810fb4bf518f9
e8e6efb6e5c41e27
060736f0e5122ad2
aa1cf2fd38e21bf9
00dd21df1f17f214
061d2f071ae6e91e
29fefcfa16fb49d9
e631d139fb00f2fe
fae41b070d12f0ed
e3e8c0d0edf8070a
29bc112ee8ef1b07
eae7f6fbca0cf626
09d1f4182c2727f2
f21b00f9fae20a2a
1dfc20ee090df8c2
2210e8e902ecda36
f8ec3325e3041eb7
d81701eaebf3e41b
09e5fd1f0b26e52e
18e0d609d9ebc34b
29012ced0c1e2fda
e9fedfeeeffc15ed
0bd50c06160ebec3
f5d8f6c5fbf40700
1dbe0cef16e4f724
c406c6ecdaf723f1
08d205d6081e4d2a
e2190aeaffc80b37
01ff13fde926eafe
c3e20430eff1f821
1dfb20ee0a0df6c2
220fe8ea02ecdb37
f8ec3424e4041db6
d81701eaebf3e51b
0b0113dc01100c0c
f50ce0edca170e3b
19052b11e2091e0f
0809e9fe0101d91e
1625141922193c1c
d908ddc304c6151e
28f035f42416fb24
bcf8d50ff0f7cb0f
35d3defd3d13e503
0107ecee100f2239
bfed28f5083628c6
2a38cc0116cf0b03
4ed5fbf50ed9f2de
010f0f0e03cf1510
1907ea311035ecd6
e60aea10ee02fd4c
0b0113dc01100d0c
f60ce0edcb180f3b
19042b10e20a1e0f
0809e9fe0101da1e
fe051ef91c23e8c2
c31232f8ef00f519
0e2100f8ffcfff07
d6dde6fbf114ce06
fbfc6ee41227fdf9
ea16f44a181d0312
01ef04eef9ee12d8
ec4ccaf0bacc0439
041b0539ee1ae8ff
cd09f3f2d4e4d310
ebf51d0ce32813d5
0b2103bff3ee0c23
3fce08edff46e103
ee0acc0307f80032
16dc27013025ff1f
0604ffd9e4d9ec0b
fe051ef81c22e7c3
c31332f7ef00f519
0f2100f8fecfff07
d5dee6fcf215ce07
ece71411f51ad5f3
c817bfebf8d302f6
ee1e05dbdd0637f3
0f1fdd08e1f7f92a
30010c1d07fcf1f6
19e8b3f3ccd63540
08ea12f31f292508
200906f005f8e0fb
f52bf4fe171be122
1021f815dd05ef46
0ef425fe08f927f1
c71ea6071b01d635
12c5f0e60d2ee8e6
c0f9fbdc1002211b
56cdf9223804feed
cb0c0001e2dfe924
ebe71511f51bd5f4
c818bfedf7d302f6
ef1e05dbdd0737f2
0f1fdd08e1f7fa2a
bb1d0324375109f7
04faebd2d4e5fd20
1bdf14020c10cdcc
e32ef705a7c8faef
40fd33da071a0bf5
e616f0d1f9f1d70b
06e3e10d1923ddde
02f7b11deb110f12
ffd01705f12efce3
c122ecf1e2fbff2f
47d9161f0c071724
19edd710171ef81e
1e0f18eff4161802
c20c02f7160d0516
fcfb07baff08f0f6
0c0fe4f61814d954
bb1f0424395008f7
04faead3d4e6fe20
1bde14020c0fcccd
e42ff705a6c9faef
26fa4b07131aded9
efea0ee8ec0506e4
1fdbf516e819f513
f420d116d8e6c832
19f128291310f3ad
fdf0cb020302e222
fedc38f3f721df0d
d126360c1bcc4413
0e0f18fe0b1518c0
da29f110f6b60207
34d10406df1608eb
11ea05f0f5e3fb17
3ae32addfed625ec
0f0af0fda40c1107
ef0131f450e21e12
1c0001ecf4ecea2f
26f94b061319deda
efeb0ee7ec0506e4
1edaf616e819f514
f421d217d7e7c933
26e35a154d1822d7
291f191ef7191312
34be18c61815f2d8
dc1603dff82ff018
2d231af027f4d5e3
dbeff80ed2be101b
12072c080ff4fc1c
e8fdecda26d9f923
f1180bfe01e303ef
f313f80b1aecd10a
23f216e5000505fe
0cd3e9eef9d3fb3a
eda0f50c262ad4fe
f426ebfbc10b0c19
18e91d07e52412f3
0012d1e009aade14
25e25a144d1721d6
2a1e1a1df8191312
33bd17c51814f1d8
dc1702dff92ff118
15081c31341ce5d2
e72bd00cf7eee91a
080521e616f6ec00
2ffd08e50db2f326
16d6560b0ddafab0
b9f6d8f805f31410
f0e019e51d1411dd
ec0b062de7fceb09
19eef9e9fe0d1ce2
1cf2fc01f6d906e6
0c09fe2500dc0520
f5e234fde517f1fa
ecba4af7f04622ce
e41deb3efe011505
4be32a2c1c16dde7
e028f5e2c9d50e27
16071d30341be4d3
e82cd00df7eeea1a
080521e516f6ec00
2ffc07e50cb1f426
2f161d19f7ccfe10
1547e5edf6170e05
eef72ccd25fd2c07
032add14f0ebfe27
22070e17011dd611
040600071bf3011a
1808371d1102d6e2
e3ffd60dd7c5eb34
37fa161c2c481fee
03efc312cfff0040
26af200f23200505
22391df4f9ef1f28
22fb0bf71623d4d6
f6e3d217e1f8f7f2
0dcb1cf3df08fbba
e0fd5103fef4c40a
2f151e18f6cdff10
1747e5eef6170e04
eef72bcc25fc2c07
042add15f0ebff27
42e8271c271b2cf0
0810aef5e0e03519
e604fd11f23814a7
eafee6c44cf113ed
dcfb280c21311a04
c0e7e80fe6ff2301
fdf720d827ed1203
d83af305e60f0925
0511fde13b0efee4
1511f82d01100515
180920130c0d0823
0749d42110022f0f
30c603f7012b0ef2
e604f404cfdfff42
f0fc130419e8e7c4
d52823f2f0f1d317
42e7281b281a2bf0
080faef7dfe03617
e604fe11f33912a7
eafee5c54bef12ed
faee1e043e20d6f6
26e2ed06e1ecfedf
0fe02c003c22fbd9
060fe4cfc30fe33d
03d0f7df29160fbf
d2310e1606de13fa
f8ec29fa19dd291f
b938d6f1fdcc040a
01eb2418f201e9aa
1c23cae3f0f3f60c
1728f5d306f8c8e8
da32de2706dc052c
12242b0bf00309fb
f2f9f81728f6df1c
01f8c1f008f3f6ef
b914cbe4e8e30604
faee1e043f1fd6f7
25e2ed06e0ecfddf
0fe02cff3c21fad9
070fe3d0c310e43e
dab10a1a122a0107
1e0dece1f4fff9ff
05032fd51ddbdbf9
d81bdff8f7fe0f19
330dee3102062af5
c6e9ddebcae7ec06
e4cae2f8090a23e7
d117de16adeef42e
0f33f8e9f038e9c3
1a2be7bc2adcfe0c
04f914fff71403e5
f3ffe31cf3e53211
0fe507f22e0df4b4
ca2ae52ce60a18ee
e0e641ce3cf10ee9
c60fdd0d1ff41015
d9b10a1a132a0107
1e0cece2f4fff9ff
05032ed41cdadbfa
d81cdff9f7ff0f19
e9e6f4e62925e1c5
edfaf729e914edf3
f7fadde61d01cbd7
fffdf1fcf5c9e60d
1dae2804f80d0ef0
e60bf1e6faedddf7
f9da131df709e7dd
ce0ec115eeec0301
fcfc4ff60047ce0f
07030c05fce6d30b
31f3250106ec00da
1a44090b0ae6d824
191c0fe51d14dede
c419bdfdfed906dc
1ffe1f2227da1acf
1111f6f4a63e3846
e8e6f3e62a24dfc5
edfaf829ea14edf3
f6fadde61d00cad8
fffdf1fcf4c9e60d
c10e3bd4fe15fbaa
0cf4f0fffffafe29
07e1f41909320ff5
eaf8d5eccc034cf1
ddee28d6122cea0d
c910e4e71134f132
03d1162d1c14e10f
f638f0f30c060215
510822f20e060103
d709231a0cf91200
fafbf515083431e3
fd29df2effe61112
eaeae4fe2310c2ca
fb2cde0cdaffd207
12e938f239f712fa
b107de10c3fae934
c10f3ad3fe15faaa
0bf4f0fffffaff29
07e0f41a0a320ff4
eaf8d4edcc044bf0
0ff3fe2e1100250c
ec240b0cfd021002
f5c552062500f416
00ebc4f718e21629
e0fe03ec0807f4ed
dc4325f0ec00072c
2ce50ab049263bf1
3bf91131edefff1b
21be16111c3211e7
221ae81ffd0a170f
fa070afaf22ceeef
efeed7d2ced20d2c
53dc33eaf50ce9ff
b718e10dd7110c45
d50224021b01f5e9
d7f1e9f0f8271612
0ff2ff2e1100250b
ed240b0cfd021001
f4c552042500f516
00ebc3f817e11728
bfda13f7f60c0ec8
e249e2f4ec08d812
05fb04070d15ec39
ca0ae8eaedfde11c
12e417c6200aad11
1235fffb060ee80f
130d001531ffbcfa
f30108effbe70f4a
00ea210a0dfe0ff6
06fd0014050418dd
1afee2221e08ffde
de25baf103220217
f2116af62823e5d5
d218ec25e3b1dd32
2bf210de2a2516cc
1211f140e9001c16
bedb13f6f60c0dc8
e349e2f4ed09d813
05fb04070d14ed3a
ca0be8eaedfde11d
14e22ce767feeff3
2d1ad3090de80de7
e9f9fb200d0a26ca
f406ed06cef21e06
280e2607f701e60f
d709f920ee181d51
22ea17fa52f6d4de
f71edf1ae5e623f2
192c351d121ed1f8
f41cda16f9c0ee24
12edf8dff03025c9
f709e82a1911ff1a
e6eae6054b04281e
eb3af2e3e9290e13
fecbf9de041125ca
f421e3d93bf00d12
14e12ce666fceef3
2e19d40a0ce70ce7
e9fafc200d0a25c9
f407ed07cef31e06
13e91cf2f0ee00fa
00efe7e3f6260414
07fffddd160ab9f6
0616f0f60418d70d
09f70cff2b140623
f630e4e011ecf10b
25e93d170e0404e0
cf19cc21be12fa44
3be909c2162f0508
0cefe0e6ddf40b1a
0602ed1f391ec9cd
0636e0e2e4dd4a1d
f9e827e70aeb2b12
131c1027dddc0d3e
0af04dd64121f3d8
0928392643eef209
13e91cf2f0ef00fa
ffefe7e3f7260514
07fffcdd160ab9f8
0616f0f60518d80e
18d6bc08f119c7f7
1619fbffae18f332
052923fe100b1fe7
c413e71300ef31f6
19ec17f0092dcde5
da19a80efcf31640
eeee1c09fcedf2d5
1a1dddf810f1f84d
c5161fee35040111
06fc0004de0f2008
3ecd48fc1ee7e6fa
ec37fe1006edf405
05f2fdf848f2ec05
eb34f549febdf011
f2100a2615e630fd
eb24ed09e8d3e60c
17d5bc09f119c7f8
1619fbffaf1af433
062923fd100b1ee7
c414e81300ef31f6
0b142c072adcfade
cdf6e904fcc70725
1dfe1e4b0531fbef
1132e6111a1923f5
10ec0ddb2909fbdb
cf1be917f0e30324
06c901f404f3fffc
2f330509ddddfa01
14e60ffc07f6dde6
ee040216d9e5f919
f117edf2070af3dc
0a100e65b2d7d801
2a0621e40d09aec0
0149d4e2fb0afadd
dfcef9e704f2f8ee
f9fa98cbdb21f212
0b142c0629dbf9de
cdf7e904fbc70825
1dfd1f4b0631fbef
1232e6121b1923f4
37e6261af208d508
05fbda08d80a111c
e2c569d1111ef61e
f2f9e10605f7ff1c
0b160ffb0922d704
cf2e1d3fec1e0d1d
02eb27ea03e7edcf
f83a040bd81d042f
e0e9dbfef2fbeab2
f9efcbf5d8ceeaf0
160a16321f0804f8
e34f3007cffbf2f7
da07030b35f1e4fe
d300162aea101721
19db3d001c3218db
2d20d81703cdf321
37e52619f208d509
05fbda08d90b111c
e1c668cf121df61e
f2f9e10605f6001c
1deef3ef32f40a03
e3ea0aebfdfa0a2c
17ee0d1fffee0ef5
ea16e8f7b9fc1019
2dec2ebf0df1d4dd
0b002df9f1030315
e7d91a1afa07f9d4
1805e95eef0d0b10
21c822f84434d1ed
0823d4f109ebfa2b
09f9382c29392547
3403e6382303e4e2
fed932dff405f8fd
03110c0fb4d90629
2bfb15db02f4cad5
0336efede708283b
1deef2ef32f30a03
e3eb0aebfdfa0b2c
17ed0e1fffee0ef5
ea16e8f8b9fe1019
05d700dc14d91805
17efe410efed18f9
1bd9ff0317eeceb0
dd28f70a0c0ceae1
08d40b1d481520ea
dc1fe1cbdecbe105
fdfb3bf61327fdf0
0d1bfc491501df18
1c05e3fc2705080e
bc23dd3fe2f61802
ccec21d336fa05b6
181fccfbe6f24605
1cf0f7e5dbe1d3e1
021be6c204044214
fefc0df64111efec
14f0e01105e51133
04d700dc13d81805
16efe411efed17f8
1ad9ff0316eeccb1
dd28f70b0c0ce9e1
0e24fbe2142bccdd
ff13e9f8eccaedfb
f8d62cfd10f914f2
cf1bfc1af7211a16
d90043db1c0ed202
e742eff9cae3f71d
05073ced11bac7a8
1a19e8e4eb1a2902
f1f7eaf32adcfee3
0e0a0d2308e91705
4b0eecf5ea0946e0
f908f1defff738fd
05d415de42d110ef
db20f117c3f0e7f3
f3cb11f7132df2fc
142dd60713c20a24
0f23fae2152bcbde
ff13e9f8ebcbedfb
f7d62cfd0ff813f2
cf1cfd1af8211a16
23d80cee06fdec42
c7030a1ee61af821
eedd261533fbcbdd
e515cb10d40afef2
e7d03105131e18e1
2a2812f91be81b22
3f0416e12739f6e0
e131dded001d0a1c
edece4d5fdf540ef
101001d3d1fb0d0e
ecf8fcef1f34f2f9
c7eeecece90a0165
fcfcf20e2126e601
ff1ae926fd0b441d
e80921c403ffe5e7
2030b73ae11c0ae9
23d80bee06fded43
c7040b1ee71af821
eedd261433facbde
e615cc11d40bfef2
fbe818e12e02fd2e
d531fee7f8e815ef
0bdc31d639111e0e
f601ab081008de2b
f70108000dd8e1ae
d23904e0d2240b20
18242ef2ec09e815
09eced27deece913
dae6eef5e5fdf3bc
fd17ea0ee625f3dc
cf05f6b810fbe6f8
113cf3e3e9d50a04
1bc50bd61f2ef5e7
f21fe807dc01354f
17d909fc021cbd0a
0df303f7c9fe143a
fbe817e12e01fe2e
d631fee7f8e814ee
0adb30d539101e0d
f601ab0a1008de2c
e80817242614d3f4
f30c0fede2ea01f6
2ce2ebd80009d8d8
242afdeeced53f1b
20d02cca04deedd9
0624e312f1fbea2a
d8b212e8150fccf0
de25e330e8ebe11d
cb211fccf7e5f004
290def32e7133cde
021102101f0e1900
ab43e0eafbc0f70a
04021bfffee208d2
ef12eb3ebf1c1d34
e802011217dd1e0b
d40de3ebf5f5fd13
e80818232713d3f5
f40c0fede1ea01f6
2be1ead90009d7d8
252afceeced63f19
fbc80a04200824f8
2c14b813072fea2e
3c13d9eff40fbcf6
df04e123b400083c
2cfe3d112efbe7e9
e0def3e206f82219
fdef0fdb0623ee1a
2820f2011f12f8f4
1cee10fd13ce42f4
0a11f2f8ce112905
10e9f8d1210305e5
0a3dd34918f22af3
c9d3faf8411b06d0
f7430407e3d22825
07f109eb31faf3ee
1808edfdf8e73dfb
fac80a03210824f8
2d14b815082feb2f
3c12d8eff510bcf7
df05e223b402093b
28d5082134fe0aef
d414de1cc925e326
f5e730e33e30e7d7
f413ce02f3d01924
f0e10a0d1ee7e30e
fe1e13ffc9181924
f8ea2ff60201fade
f7cfd1fedfe12fd8
17b5deb315300607
24090f460107f8fa
fbe459e70efad9c7
10fe1d28100f0ffe
0cf126120ee9d4e1
f6e9ed240ee6151d
cbd3da0310c8ede8
ea2dfee101eae6ed
27d4092134fd0aef
d415de1dca26e326
f4e72fe23f2fe6d7
f513ce03f2d11924
eede1fe0db1ceec2
242ed246f80d1519
140107e2e6e3c822
1bf7ec21cefaf2f2
28ec29ca131c1af7
2aeedcf2e8fd061f
04cff8182feaccc2
f008fdfdf3e3dcf3
08e306401b1ad0de
f41c060cfee554fd
25f3fd07f30306f9
1017de1aaa2bc822
ef0beadf1df2e4ec
e83aead5e10a0ef7
07e0ffc31beff120
fd24d61dd1f41545
edde1edfdb1cedc3
252dd347f90d1519
140107e2e5e3c923
1bf6ed21cefbf2f3
f1f4323631070ffb
050e06cdf4260712
28b809c104fac2e8
0b13e016f1320e33
e0e036e2dedf0f12
ec240907dbe5df06
ffea11cd221de0fe
103007d8f6db3dfc
2aef0fd813fdbefc
0b23ec1dddf30702
20fb0ecb41280ffc
d8f0ec05ff220a1e
1a0fd9d827f8fd00
1645df10c7f80f11
d1092bf821092ad2
21fa060e27f74e34
f1f4333531060ffa
060e05cdf5270712
26b707c104fac1e9
0c13e117f2320e32
f51523d90715ed0a
f12bd41e2cf4140c
09dc0aef1c120a01
020108280310fe08
f2f12ad73710d8f8
130813f8ff13fff9
f9cafeb10dc5eaeb
eafb00fd0f304158
059b06241fd714f2
f120c403ded8f211
ede400041b3824fd
0ce714f3d50b2a1c
1ce222cd1403000a
281dfce2e7e5210a
0402f83a45f7eaeb
ed0bc959d5ff3e1f
f51522d80814ee0b
f22bd51f2bf3140c
08dc0aee1d120a01
020109280410fe08
19e90ce4fce5c1e4
0b2110f9e1ea1507
20ef161ffb0624ef
e00ff84811230e1d
ea8e3c1f54e8f711
0431e204fac6e7fa
f8f4ebdef8f10b13
f31a101fda37241e
21d909cdf21fc2fa
182e013ccc00f92e
02eb00072b28d9e7
1b18eafebcff2228
1b33081601020d15
ff09d50de2f30c1b
f40e1ae4f2fbfaec
48e1da1cd71d2c0b
18e90be4fce5c0e5
0c2110f9e0ea1507
20ee171efb0623ee
e110f94812220e1c
13f42309ee21d51d
f802ebf8f6efe93a
f508cfec06e0db0c
042038cbecf72c0b
f3fe06f0f2f9f6cc
cc3ed2ecdaf8dfd6
df024add11c8c2f6
04fbce33c73f1f21
fdd301e02316f7de
2816ce1ae20505f3
e9f63bf8041bc9e1
0122e83fcae10f08
22edd5101ff90dc7
ee311c0fe9ec0503
16f01ae21701f0e0
322b0142ee1dfaf1
13f32308ee22d61e
f802ebf9f5efea3a
f508cfec05e0dc0c
042036caecf72c0a
