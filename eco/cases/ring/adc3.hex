04dd3edef10df209
d3e9e90bbded07df
1cf11a100ae7bcc8
1828020d0cdb1ace
cefdfad50d3dc8da
3515e21bfa132b1f
2dd9002812121f01
e203f62ef2f2f513
f7d11aea2cf2d8f2
e41c17f8d309e332
18e618f84fe6c2ea
0023c5ee081a0008
12cd2ee424d2eae3
1730fce8cbddce32
f80b09c111fc0ddf
c4dfdd20f4121530
fdefedfe040cd0f3
0c17e51209ddeb20
f6d40ee41511db02
133dfcfdce25fee6
19fff6b1221912e1
2de9e9f5eec92d35
f100f6e727f6f304
e30c00f8db09ccd5
04cf22f05c02e1ff
401bf81110201b14
f1a320e9ede8d3e7
01f2bc07e50b3aff
23d230f90bf83bc8
e8f8080aeb0b0302
28da0b1f0c30dcca
c4dedc20f4121431
feefedfe030cd0f2
0c17e5120addeb1f
f7d40fe41511db01
f308dbfb00080324
33ece6df1821f9db
3012e540bf1cee0c
17cceae4121be0f7
110110ea00edfe4c
f9e011f9b3f3d7ca
06200405dcfa07eb
fee422da07f8f3e7
f627f306201905fa
19c544fa22ee3106
0022d310d5f44417
06f9041c41cab4d1
47fbf8fcd3a90bd2
191bfcc60f15fef0
ee0ad200c8fe050a
10e720f822f0f607
f208dbfa00080324
33ece7df1721f9db
2f13e43fbe1bee0c
17ccebe4111be0f6
e0081f19f1eff41d
51e3231f24f3f6ed
0afeda07d41ee42c
f60c32c200daefe6
1f40ee2fc8e5dd24
f610effa0a12e5f7
f1f4d6fff2e92c31
f7bee5ee12e1e3e1
0601bd1de1fafd14
cff8dcc129ecef03
fc35e5e6ba0e2208
f6ff21021623f6ef
fc37d10f311802f6
fa0efcf0fb03c20f
0f2de1d1dfc243fa
3ac4f4e4fd1220f7
e0081f19f2eef41d
51e5232024f4f6ed
0afeda06d31ee32b
f60c33c301daf0e6
0d05f8fd01bf0c06
05081f241b0002d1
013a131b15e11c2a
12ea14fe11f5f6f5
d1f2fd00ea2c1cdf
ede93fd1f2fce3f2
0df8b216ebe808ee
1f15e119211ce6c5
26f1cd16b8f605fa
eafb19c9f1e5f7b5
e0320a36e0da0217
09e839051212e4de
042a0321cb0523fd
f4b52efc36a8080a
ff3131d5cd05f125
16d4fbccf10cf40e
0c06f8fd02bf0c06
05081f251b0103d1
013a121b16e21b2b
13ea14fe11f5f6f5
0fe8da1f121a11ce
e6f117f030eee70a
18ffddf6e9ebd825
0bfe14e7e71ce60b
d547ce2802fa1c18
ddfc07e12af40fec
da2ec701ee02251a
e901fffa1a03d39c
b2f7d937e60b0d2c
ded717121636bbf7
011016e2f9f91ae5
01fb07f92706e0df
0b1c23ddf52415fa
fbb335e0091f2eed
d536f90cc0e4d930
05f8dbd82bdffef6
0fe8da1f111a12ce
e6f118f030eee70a
18ffddf6eaead824
0bfe15e8e61be50b
e21adc16d5fe2edb
15d407fe0c00e909
fbeaed08f824012e
f7cd08180310d7ec
eee50119f728f4fc
f23709ea25f1f6e8
1314ef0ce6f90e42
03dc11f61411d335
020f1eb9e4ff1df9
ec2537dfe8222404
0468f721d4e00d31
0eeb2c001a0406db
df30f61fe4180560
12dfee0e242201e6
0127dc04f1d41135
e6dd329413e3f525
e119dc16d5fd2fdc
16d407fe0c00e908
fceaec07f724002e
f8cc07180310d8eb
d42a0b2e0efa2043
230128faf307eeea
d7eed22eedf428ee
13c0cfea0fd727e5
120a2304cee6d922
f707152a2004fffb
0f0de20bf0f90802
14fd1e17e9e6b5da
fd12210be2fc2c25
080d201717081def
1b36f912e412fecc
f9ef23f3181612d7
26f4cb10edfc3dff
09a91a004bf229e3
e73cef2af81229fa
d7f23dcb2b41d0e4
d32a0a2e0efa1f43
230128fbf307efea
d7edd22deef328ee
14c0cfe90fd727e6
f303ed19d30d2611
f8ee28faf8f3cbaa
ca2a0a0aeb18d703
daffe9d1eb0714d2
f1f7d3fc04ea1b18
d4d01afefd261819
1b1ace14e0a5d8fb
36db48f42408da18
db31250d03fb2323
dff2140527f5e0e5
f40c031dc005dd2f
120d0c1811e9cd15
003b00f8b61834f2
25e92fdcf600f6fc
05e4001af70fe20d
e0d00df42b09cec6
f303ed18d30d2511
f8ed28faf8f3cca9
c9290a0aeb18d702
dafeead1eb0615d2
f6f8d70c122e2104
d0c4e9f826eb22f3
1345d5eb16e6e013
1bedcfe9e6e6df01
131af808e8ca0429
f9ba0a01110808ef
124700259f053a21
1f1b01f63cdef6f1
0e0dd72f10f40615
05f3ffdf0d10e5d6
13f9fdecfe161d01
231104ed44fb35fe
f215d4e3e5051c1a
fade34d4392ddef3
eaf8e33401fe4007
3e00471b0a3906ec
f6f8d70c112e2105
d1c3e9f826ec22f3
1245d5ea17e6e012
1cedcfe8e7e5df01
fb14d11104091b56
ea030f3128f60910
09feed15fbf911fa
ecc913f301f0ea07
f7271a36f70534fc
fee23b2ae71dda0f
1808e70eeb0ee622
2ad409bb2726fd1c
22f5e135df1bffff
cdd9d9e74216e1b8
f1f4d3f9cc11f743
11d645cc0a21fbf4
fd0ee4f6aefe1e0e
50e5eb21f3f6cce9
cd25131b1102f914
fdfd0f0a1e2323e9
fb14d11004091a56
ea030e3228f70810
09feed15fbf911fa
edc913f401f0ea06
2efaf9fbf4e4ea3b
efe7fdbbfb1bcf0a
d72f05e8eb051f06
ee0d14df31101fce
11f3ec01dee72707
102e0bcff9f7eff6
ff1e25f8f9d00c2e
35e742bf191a0006
ff73d611e7f30e24
f5dc0e100504ede8
e911fe23ca360d23
340228ed49002ffc
1c0ec711e51021fc
3ff5190cf5d60de9
0e30d8f610ff39ea
d8d7ea2625ffecee
2efbf9fbf4e3e93b
f0e6febbfb1bcf09
d72e06e8ea051f06
ee0d14df31111fcf
030cc613d50afcfa
31c93c01fb05cf1b
1507f038ee1615ea
f60e20fc4013dee6
de05ffd195f72f02
0cf72df111f0f8d8
edfff404e312ee3d
fad62ef31317ee2a
da59f31b27c8131f
e8dd28e725fbefc0
02e8011f1707c4fa
14d3f5e5fff501da
f60f3edaf3e301dd
06f91ee71100d8ab
2d35fbf2f2fc1519
f303f8d6120603d6
030cc612d40afcfa
32ca3c02fa05cf1a
1507ef38ee1615ea
f60e20fd4014dee6
e316f50002edffff
0cc73c0d1bd9ddf4
b32ece16ea001ff4
fde605fdc9f5d2dd
11bbe839e9f41d03
19bb13011afa14f8
f410f40ae71204f8
f1c812f5081516c1
d60cf113130fdc03
f22213051fe3c8f6
1216c427eefe2bf9
a6f206d8153d10fd
e92c3207ab1aef48
ede229e22317d1df
0b0905f3cde8fc26
1ef7fa132030f5e5
e216f50002edffff
0dc73b0e1bd9def3
b22dce16ea001ff5
fee605fdc9f4d2dc
4ad3d4f0e8cb1a0a
1ac309170001e9ff
111ec830f4141400
f1061be54224461e
29d9e00fd404f5eb
36e1fdc54331d7ff
f23018fff515023b
ecd81624f702d4da
db19ddf8f6f00305
fef60607ec0006c6
0710ebfbe5f01e13
01d0051417e807c8
023dfe260c32190b
3bf70fdd242cd8d6
fb32f339e703381b
340b13e919e522fb
4ad4d4f0e8cb1a0a
1bc309170001e9ff
101ec82ff4141400
f1061ce54125461f
f415ce1fd807211b
44eaf42906fde4e9
fa43d111f120091b
03d527000c1b1f05
fb0c2d11e20617f0
f1f811233522e0d6
d822090bd9f4e9fa
160d1dd307ece2b3
1fefcf0e132df628
edf40dfafbc41fd5
effcea1adbeefa25
d6f562f0242cb707
df090b210f012cf2
fbf109ea39291c05
e81a1129d4f40a2c
cfad0212f539e41a
f415ce1ed807211c
45ebf32907fde4e8
f943d110f120091b
04d527010b1b1f06
cb05ef041b11100f
07110b0d090813ee
e235d619abce4af6
18c4f8cb1de2bbdf
f708d800cdd4044b
20f00ac6e902e5ea
1818f41a1410f707
e0d503f3f40effc8
2c04fd0cc0d4ee45
04e5130ff6eddcfb
fb01ec0ebb170804
260920edf0e7ebe4
1d0be1dcd0f52de9
f426130ef92f0aff
e63c0f2cd116d802
f2b12d0a28061a14
ca04ef031a12100f
07110b0d090813ee
e134d518accd4af7
19c5f9cb1ee3bbde
d50ee420190fcd0d
1201f5fb2e23dee9
ef06fc10e3d620e6
d5d5301a111c0201
d314e3ffb338220c
0ec9172c0ef5d3eb
d128e4390b37ef01
e9f949e24b0adb02
f2f9c617fefaf12d
ffe6fad91313d2bc
4dddfec9f7e91b05
09bdfbece703d1eb
0944ee3adedcf718
0619eef4251017c6
0106f1f7e5f7f100
10d4ffed02f0f9ea
d50de420190fcd0c
1202f5fb2e24dee8
ef06fc10e4d521e7
d6d5301b101d0201
102cd81fe200fbea
fae630f2441beeec
0510e0311529e30b
2bdf22e7422c2c02
131de203d4e84f27
ebe9ddff450fd9c5
e10e140bf7fd4903
18d42cc04518ebf2
031ef5ee430ff531
f4f11314edfceaff
cbfaed05d412fe4d
0ac40cd203dd051a
0bfbdb19e9172b2a
2c0eeb060e0ef1e6
2007f0bc02d6edfe
fdf716f4fa141401
102dd81fe200fbea
fae630f3441ceeec
0410e0311429e20b
2be022e8422d2c03
d126010909e3dcc9
f0efeb0e210aebf9
dd23eae6de0ad503
1df3fec4f222031b
0903fdebeeceed0c
f6c551f5e6fef3bf
d635d7f6ba21331e
06ecea0451d0e011
0827c9ef07de0305
fc06f80a1913fb1c
e3150830f7062954
f20c30d22eeddcd7
0d28fa24da11ed2c
eb090fddf506ddb7
f0f1f8fcf9fc170a
e4e347de1f1ee2d9
d025010909e3ddc8
f0eeeb0e210bebf8
dd23eae6de09d503
1df3ffc4f122031b
f015051acaeb031f
ec0804fd40d71efc
151cb611060b0ff9
0eef3af30337340f
15f5030824f2f81d
24d32bfd4bf5fcf0
f133c90ef8ed2e02
03c10d2e241321be
d73cee34e92d241f
17dde1de1b16daf3
0a0ef4f21b03dbdf
effc14d8340fd6ed
1d4103fbc9fb0716
150bf2e3f603e7db
e2efd91420ca5429
021f0a1824dfe2e1
f015051acaeb031f
ec0704fd41d81efc
141db610060b10fa
0eef3bf402373410
f034eee410062f16
edea180d2f2ff512
21e4e620cee9fc25
15ea10ec08faf4f4
0715e21bf902130d
25d4faf41a46df04
151be3f7f8faf8dd
31cc271923db0fd0
bc060d1e1adefb11
1e053af61ff10ee3
e2f1ff3ff02f06f8
c9f1421a0be405b4
2800e418e9e3171a
0fe2ced9efffebe2
f51c2427eb1a093f
eecb3d19642dda12
ef34eee30f062f17
eeea180d2e2ff512
21e5e51fcee8fb25
16ea10ec08faf4f4
f239e1eff6fcfb33
d6bb2b0b1ff6e8f1
22172237f8e6ee14
f90314181d1709b2
e1f92b1b080d1fdc
090d320c2729fddb
2eda2501db150459
1dc310f141f7140e
0909ca1af8130ef7
13cf0dfc0004c00a
cf25ca20fae5f8f6
1f0be6fc19f51510
02edc724f6e40f16
f9e747c8fdf5d7ee
ea1dfe0ff3143609
20c9142a353303d1
f139e2eff6fbfa32
d7ba2b0c1ff6e9f1
22182237f9e6ee14
f90313181d170ab2
fb57ebfbccb627f9
41ea15013a0d1fe5
f3dc0f0afdf807f6
e9ffea150ef933a6
eb00da41edfb200c
25cd0416eebed8ec
04fcdf17e5071f1c
fa0418e61e09f2fc
f1f3cbedea312d27
e1d947020225d2f8
2e37ff0502ecfd14
10fe25d6f23232d0
011ffe13c8e40b09
17c8f9e31dfbe1e1
f7dbeaecc90e0cfa
feb808e1f5fa0a15
f957ebfbcdb527fa
41eb15013a0e1fe5
f3dc0f0bfdf807f6
e9feea140ef934a6
e6f0ed32f8001f1e
d8e429d019f309b8
c9d5ecddf5211825
e5ca0f07f7dc0aff
d916df351afaef32
fee9060219effaad
0226dd0fe2d7fdca
160b06d106200cd8
fc20fafe35ed070c
f6e1df2b22f9f90f
002cb7009d0a1632
dce51d0512fe0fdf
f02fe6f5eeda1d06
0f06f6fbf00cc726
e02d0324a4de1ef0
04f91df43b1ef0fd
e6efec31f8001f1e
d8e42ad119f30ab9
cad4edddf4201826
e5ca0e07f7dc0aff
1cfedd2dd8e512fd
22e22dbf20e0f6e6
e2e2e214050a10f8
f5baf72803f0d5f2
ebe6d5ddea03222f
0ffa20da25f902e6
fa0de7e1eddaf6fc
0cdc44fb2e0eca05
0272ef0217fdf001
2f1be4f7f52017f9
00fd1f120a181fff
f7ee141f2a00ecdc
0c0f1906e9d5b905
1fb518d5470cdacb
08310a1dccf9eb25
e31039f0ed0ddbc0
1cfedc2dd8e512fe
23e22ebf21e1f6e6
e2e1e214050a10f8
f6baf72803f0d5f1
dce6efdebad5f438
1fc50213faf6f6c6
1d10f905ea14551e
27db2201200cc71a
e603f625b6ef01e3
07de031517ee07dd
282cd4effdd81b13
fbc817e3f21dfbcf
0c1bfb2809fe041c
f9ec2f0815f436fd
111918eb06f63b38
00def0a11000fbf9
e533e309e8020106
303a36dcf7fe09dd
04fcef1db0ded4d0
fefe2b0401e9e2ee
dde5efdebbd4f337
20c50113faf6f7c6
1c10f905ea14541f
28dc2202200cc719
de22fa08ed1714d3
14de050d49191aee
fe10d818d210f729
10a721dc2c0f04eb
0305040ef5b8382c
e816181b16f8ebbf
fe41e62210fb0128
040d10e9f115baf6
291ef81ff515df12
cffff8e10011fe13
0452d6e2ff07eaf8
2f3ed9eb0fe8eafd
c127da2fecd70c13
f9f03be924e510dc
fb11deebe7e40847
230e0e2f1b01cd10
de22fa08ed1615d3
14de050d481a1aef
fd10d718d20ff728
12a721dc2c0f04eb
db2ad11ac9ced30e
01f11ce4f7011cd2
17cdfe18d40137e6
ce031a291833cfe6
d426c343e20812f7
dc0c12192d16e7e4
1d2b05e9f5fbf91e
efd0da150707ffcd
262dc61fee12fdfa
25fbf2ca27f5e3e1
dcf1e0dbe9111006
0cf439c3ffd00ae0
ac13080810d30d2a
0be6fcfff301f2e2
0836ee11d41619e8
2dcc1412132e00e6
da2ad11ac9cdd30d
01f11de5f7011cd2
18cdfd18d40037e7
cd02192a1734d0e5
da0b0415ccf0141c
fcd5110b13270ac3
d91725e007f8fd03
f20648f4ea33ee1c
020ffcdb15e2f106
01f605a6edd9f0fa
d42dd215e7dfe517
eff931131b12e1e7
d633d609c903e216
f4d515100de609bf
f3fc0b20cb130d35
06eae3e2f69ed6fe
0018e2f7e6c8201e
d5e123e5442f07dc
fefddb2708141707
0ffa1709420bc629
da0a0416ccef141c
fcd5110b12280bc3
d91625e107f8fd03
f20648f5ea33ee1c
f71f0946f7f1f415
18071efc23e3e907
19e9f3410524ffc9
04fb2ce925140302
0113cbe0ec0e2427
be07fdbe1f262ee9
e434dcd6b802b53e
2db6112e0e13eeed
da20c722f602281f
d6e51d0bfa1fe6d9
f703150ee1dffc08
1beefff51f14d4d0
1b08ec1816140527
2708f71a26fde3ee
de21ee17ff1611ee
0dc4191f143dcddc
f61f0846f7f1f315
18081ffc23e4e906
1aeaf241042400c9
05fb2de924150302
0b04dde0d90f1b11
fe131cebf8e9dcf2
d5f41b0ffefe0508
34ed193138d5d416
28fa30d2f6f0052c
10d016fa114cebd7
1b2ec526ff06fa16
f7ee17ecf419040b
db11f1e9e3081a13
ebfb02da0b470e2e
0132f522f6f82143
1aff05d02bff15d8
0104d319d9e2ec39
35e15afa25daefc6
f928fb1817d40528
f8ba0def40e7092e
0b04dedfd90e1a11
fd131cebf8e9dcf1
d6f31b10fefe0508
34ee193238d6d316
0b13faeb2dccf3f2
fe1c03ee1becc3ef
c8f8e5e7efd6030e
ebdc3adc0ee514e1
f60fc4f7dacaf721
40ba24e92806eed7
ff1cfaedbf26343f
e7f1f31cfde72bf7
0f45df0bfa101317
10df20e523142d00
3211f903e6eee807
29c906f0f7f1cbf1
eefe0232d4d736f6
06f4150b3c25ca03
0204db12f9e41050
1d15f2caf9d62303
0b13faeb2ecdf3f2
fd1c04ee1bedc3ee
c8f7e5e6f0d6030e
ecdc3bdd0ee514e1
eff70624e50fd712
12e23419232d08e3
e122e010deeb09f6
e6dd13e31020b615
f93ff319d8f7ef11
120911d7fd26add8
0d2cf337f6dffb2a
230505cdfee417e8
0113d9f509cbe020
280fed1938e1cd00
d0fe0d1c0a3c0603
e9e62b170a3b01c5
2d5808d60f0c0a23
15f817281e1fe712
01e1d114be151211
f6da2efc1fda08d9
eff70525e50fd711
12e2341a222d09e3
e022e010deea09f6
e6dd13e31021b614
ef09ef0cc6f9052f
19d30d08fe19f4ed
fb4efb0b1029fbff
2825dad7200e15ee
2f19f3e9bd0df63e
0e1918f221fc31df
e2f7e2edebdcf51e
02cd32e32d0deff6
fb22e40afdaf2e1a
1212ef261d04da12
e958c527f6fb1928
d8f8320f0ff20ecb
05f6d5fa16ed2318
05111df3cf18e01a
082fe512d21edc06
22d2e5c62cf8b712
ef09ef0bc6f9052f
1ad30d08fe19f5ed
f94efa0b0f29fbff
2826dbd61f0e15ef
f2390f1d13fd0ee8
06cffedb1019dcd7
d138f4efb7f7171f
09033afb140be5e7
f6da3514f2ee0d21
0ce0250929e5eafb
cd020a0a191704f2
e5ee2f05e6fdfdd3
1b291cf0f7f8e4fd
121eecf662050ec9
f005cbf12af02627
052342d229fe0116
1620c40ebfe4fdfa
13c440e8031efc03
ea0fcbcdebdceb35
e1ccf0ce15f4eecd
f1390f1d13fd0ee8
07cffedb0f1addd6
d137f5efb7f6171f
09033afc140ce5e7
1bf8f70dd3fe1825
0ad92af51a08e702
09fcec03d0eff72a
1ce214da061af4ed
eb18d902f3bc00ed
fcdf02f724f8f5c3
f827ea0cb9fcf708
e80622f236d9e8d4
110720f3e7b63118
05d925210b3129ac
dbca0bf0e1170823
36ef1df1c1e0c21e
fc3bffeaeb30ef16
fede12aeeb1236f6
fb13f9251d040b02
23d34714260cda1c
1bf9f70dd3fe1825
0bda2bf51a09e702
09fcec02d1eff62a
1de315da051af5ed
f119dcebcbf407fe
b7d031d93016e5f2
f926f32aea1e0e11
fbf811f5db16fbe2
0509cd30df0ae833
42ccfa062921cdeb
ded8f3c0f900fde5
16def2cddff7fb18
e31df7e918f0094b
32e41bf60ff8e1f7
fa04f53b10f1ff09
e71820f10af4110a
320ebac2e2e60e21
02dbf6eb3d1d2bd2
c410d604db11051a
fae3e2f84125cfd8
f119dcebcbf407fe
b8cf31da2f17e5f1
f826f22aea1e0e11
fbf811f5da15fbe2
f90b05010ef31d33
ece62cec59f6fdbd
ecf39d08e0bcb3fe
d7c517cd17f901f4
f0ee041e16e113f5
fcfa15d317fc1a09
e010eff2ecfe163f
2dc711221f0e0d07
0c11ef1fd7fb072a
0cda22fb052de8b5
e208f11d0c5125ce
09ece4f11aec1310
e7192fdcf5ea26ff
fef928081715bae3
da19eff4dde92226
e7e83103000613e1
f90b05010ff31c33
ede52ced59f7febd
edf39d07e1bbb3fc
d8c418cd17f902f4
ed0dee22de08d8ff
18fd1df1f3d30bfc
f311d31dbd28fb42
27320dd624e80317
bd241acf2bcc3ce6
f1e70b102e6a25d9
e12bbd0f1cfd1a05
ceee230903fa05e4
ee080714f3e42c0f
01d60ad50b12fcf8
f124e124fd0b0bfb
ed0402142511e1ec
115ed30ae3f5303d
0bdefe1a210605ca
fcfcd6fecc0ce21c
f702fefe1a27dbdc
ec0dee22de08d8ff
18fd1df1f4d30bfc
f311d31cbc27fa42
26330ed625e90217
df0ef027e002121d
d1ee1222201937f3
0138eddbec0bfb31
18da0212241430b6
f906c1d60204ff17
1c0f0de8fef8eff3
123ff21ac3e864dc
28f25b0704fc0914
03f90309d7eb1f3a
eec60fc51efedff6
16f7f903edfb0de7
49b6ef07051d12ff
d510e826e4dd2625
150d32111820d7d3
25fffa4b011bf61b
0a04fcf6eb0015f3
de0ef027e002111e
d2ed12221f1a38f4
0038eedbec0bfa31
18da0212241531b6
10f202c813101d0d
20e031c0041d0fd2
f5fee723e7e4fc17
1df8f9d71b19cedf
ef0203dbd4ef0c49
1af223f7f9f201ee
e3110a2ec0192c34
eaea08f022fa1603
fe48e3f00dd60425
23fe4c0d4a09fdef
c143c80945f2ff0a
12034af6160d1c17
3e15e2f6cc3c040f
e8d4f4fdf320e4e1
01233402d6e9f5fe
000b12ed2319e31a
10f303c812111d0e
20e132c1041e0fd2
f5fee723e7e3fb17
1df8fad71b1acedf
dce9e6f5e8c3fb08
efd934e6172ae7f2
09ebc621e6e9f424
d0ddf50709bff4de
1a4dff0f070608d6
fc03ffe93f1505e5
dbf6aa1203172802
f8d719ef0e07ddc8
f311b817dbfa0825
1813eccf3111e4ec
dd3a2411290dcf31
47cb10171cfc0afa
0627f3f3cef50216
fbf02700ec21e005
b4e9fcca0115000e
e2e3f7fd3431f8dc
dde8e6f5e9c3fb08
efd934e7172ae7f2
09ebc620e6e8f424
d1dcf5070abff5de
b80f0325fd0cc00d
1f242a0101f1ede7
e01c07200c211e3c
d2edf623f21724fc
4846f2fddee7e536
0ea821251209d9f8
f6db0e2df2ec0b08
f2eff1d11c0a0beb
ec1de40ed30d04f5
03f6074d0c1df4cc
dff2d225e2fb2a03
25d8fcfc390dbdf5
1416c501dce60ff9
0ed407d42024fbd5
ecf9d30f0e0cfb30
07f1570a2220f212
b80e0325fd0cbf0c
1e24290201f1ede6
e01c07200b211d3d
d3ecf623f11725fc
0c2dff1c15dcf712
0e0afbf143100ff7
bc28dd29fefa1d1f
e3eb27f72b08fadc
db220304df0d1714
ecdb22cf161ed7c6
f939ce24adbec63f
04da392219f31ffb
ced8fa1b1b1f071a
f3fa1af7db1c01e5
d206ba12e6f04926
d3fbd40829f0c5f0
0a28fbcee3f61f04
1802ff0efc163916
0d0fda17ef151cf7
23f4062805010b04
0c2dfe1c15ddf612
0e0afbf143110ff7
bb27dd29fefa1c20
e3eb27f82a09fbdc
e8180f22ca000f13
2df5feef17d62ecc
07e1f2e1e0181e03
280218e01122caf2
150feb1ad9da0a61
231a16fb1dee020b
e318be17d7ef0c02
2bcef805fa13f9fa
2d220f05f90e15d0
0ce8341403353af5
e01eda1ef3d621d6
0cfe18cee91b12ac
fbf7d2dde3daf52b
e5d9e1041a14f1df
0524e6d40d2321fe
e7af35e51ef6f1ca
e7170f22cbff0e13
2df5ffef17d62fcc
07e1f2e1e0181e04
280218e11122caf1
1ff3163ebcf31d22
25d7e5043df7ffd2
f0f1db3227f109fd
02f2120cdb242431
f315eb1ed5e0fb35
13fa20de2e0a0afd
12f9f8d0e3ecf3f6
142807002405e9f4
0520f5ebf5d82a1f
08faeeffdad5eef1
c52bd10c0cfcfc3b
04d32ed64917d0e4
025af3ea07e10144
29e629e6f0f0f0ed
1a2edaeee70e241d
0ffb411939033213
1ff4153ebcf21d22
25d7e5033df8ffd1
f0f1da3127f209fd
02f2110cdb232331
eff8f8f1250ee828
100d2f022cff3501
1c3bd5f4ebcc0533
0b0ef7d81916030b
16e62be02bed041d
3cd706120bf408b5
fb30cb06c10b0522
05e31809200ce6ee
f94fad08f40d1e14
26e916fcf8f7160e
f85808f8dafb1dff
01ddf7dcff2e0205
dbeae90cb1e72832
fe201bc91804f5ef
2014f7281fdcf8fd
1e092b0245f6b5ec
eff8f9f1250fe827
0f0e2f032cff3502
1c3cd5f4eccc0433
0a0ef7d81817030c
