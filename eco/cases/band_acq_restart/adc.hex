f609040a11e2f6f2
1d38b9f4e5ee3a18
fed7db1ee11220f7
0acef11108d9f337
12dc021d32f7c1e6
c34ae229ccd020ef
0702ff0cea11cf05
20f0da16fbe9ed36
da0c0dcd161c2508
02250209fbe90621
1bf131ce341e26ed
d240e111fa021d2b
1bd71f113d0ceddb
ddf3cf21e124fd32
2cd8f0f30208132d
cf02f405e2fad34c
e0d805a4fefdfb0c
f1f8082aeeeaf542
deafe9152a1a16d4
1320bb03f2f3f60a
1eec0a0d021cfedd
f001e5dae1ee1f11
1bd40df5292b15dc
f310d2100a05e21a
27070a061a1c0112
2ef7f02104f82c3b
21eaf3ff08dbb5fe
a3f7d71ed5092fd6
d3d734c915ece2f8
0b12e1bfe2f0fc13
09ea1b190e03e710
cf03f406e2fbd54e
dfd901a4fefdfb0c
f1f8092aedebf842
dbb0e9162b1914d3
c764fbd9edd4f107
0ba63903edfacce0
1cfdf81f0706f8d8
24eb20e900c219e0
34eae306e2f7d60e
ead50f001e20dfe3
c4f6e73fbbe6e525
1cfd310c2afc05f7
f10fbff316f90df9
fadc09d30ae7e2fc
07d5e5fcf1fe1140
f005fa0e2719e419
dd1e021ec1d90c3a
18f908250304c2d1
fa221c2ff306f20c
f0f20ff71c2be9e0
cb66fad9ecd5f107
08a63901edfacae2
1cfcf91f0806f7d8
23e91fe8fec218df
f9e8eaf839ed1a34
25c823092af809e7
fdfed30dea162931
12143cc7d7fcece7
0ceff82bb1ccf205
17ffe4002a102aeb
142cf53aed1fe621
fe2822ea44f8f6fb
0228e70ee1e22122
00e70bf505f30806
1045e2f7f917440c
19c3ed22ed2ee9e8
e4f2e800f7f91e40
1fbf0ffb1b0a0aeb
280bf429d0ebf8b8
fcfed30fea172b30
f2d9edf60c1dcfd7
09ff1c031aee1104
180325ecfb050cce
f809c7362aece308
b51ae1f51b0401d9
c3f9f02ab8ea1cf3
0bd5161e0b390409
f72af01fbc24261b
1be323042ae9d3ef
d715c33ecdf202fd
07c44de0fae0e5f3
140829d8eb01025b
d9c70905101800f0
c81ad0ecf303f614
fcda2d040d0bfcdf
f7f40800c91104da
f1d9edf70d1ccdd9
09ff1c0219ed1203
180224ebfb050acd
f614d4f907cde50c
16e10206f604e400
14d6e519e1171055
ee0ad50af9f1fddf
fd3fe00de8ea3e30
06f50bf62812d71e
e41ee1f7dcfaf622
2fbdf5f711de1f1c
e928ff27dded1559
03e717d46cffdcfb
d900e21c08044ceb
07f105e3edfe1add
2b05d21ce7211abd
01052b301e2400e7
ff2ede1ee7feee41
e4e30d00052219ff
f714d4fb05cde50d
15e00306f704e401
13d6e61ae2181355
ee0bd50bf8f1fcdf
08dbf5f3ea07ec09
ff0f131417c405fe
12f70cd3fdc9000a
d9fdf80ef3d61e2b
1fda05cdfd21fdfb
ef28caecce1ae4e1
01df03dc00e82c01
11291614c8f81d21
fce1221f100615fc
2b0ae80c00144c0e
f02110e63be022dc
ce31d71296f92921
2aea1ad90402efd6
0831e6d6fabd2c38
ece951fbe9fcd4e3
06dbf5f4ea08ec0a
ebd8eafa3008cfef
ff0f141414c305fe
12f70bd2fbc9010a
f33dec18da162224
f1152cfe24100911
fc3fe720e82f15fb
50ddf6e520feeec5
1e39ef25e2e11d0e
f3e00f281214def2
26dff61216253601
02f7021a11e1fbc6
dc260a21c51a0bff
190afdd510fedd05
0013dc2ee205f224
d627e9e12d2511ee
db09fed0f50de713
f4c411eadf40260d
1f00acf9c8e52500
21cd2dfae72ae7c7
f53dec19da172322
f2162cfd250f0a10
fe3fe821e92f14fa
4edaf5e620fdecc5
fb12fa08e6ddf421
16d0f9f234041bfe
f504c2fbbbe92c28
17e8f9f70de8ef00
f52f1003211a27fe
31f110e82be6ecc5
4409cfe3171f4a3a
d5030ec3141e11d1
c5e9d40bf0e7f524
fae326f80904e0f6
e22afc1511ec03f8
f5d516da211fd2d6
1815b90eec1bbede
00da040a00dcfcf4
0edc0ff4e80a2107
f8c9e7cc502be42b
fb12fb09e5def622
14cff9f235021bfd
f604c2febaec2d27
16e8f9f80ce8ef00
c306ff1a181e08e4
fcfe3717221b1dcf
1cb70b06fe26bbbf
04e4241ff2fc1007
18eb0ee3f9fd20d4
f95af516d5f614ec
0af53ee71be8fbe7
0b25fb31be0d541e
c2da0009163bf218
12fefe4100e52005
f8074bed3de406fe
c308001a191d07e4
fcfe371523191bce
191bceeef4171417
14ca0eff41e2fcdd
f015e732d0f518fc
fff119f805e926e2
1b3af7190ee8201a
25c62ff3e9ff312f
e705fd09d80e10db
f2d42abb0b2000f6
e50e2624e2070efb
ec02f83203f6ede2
3627f3caea121723
eddf1c1c0709d5c2
d711005acbf0e717
380d1ce418e5bce9
16000ef1dee33b2f
130c3bb53801e0ec
2c36021203fb10fc
f4fd1a2b2aeaffe0
f116e933d0f718fb
fef118f704e925e1
1d39f8190de82119
23c52ef1e900332d
1203f525fc04150b
e20124dbecd8edc6
ee49e6f7db17f9e0
fceafee610dbe8ca
ecf7f7f636f33de9
38eee6c718dc13e8
0c0bebfd0221fdf2
d2c61dd9ef09d5ea
d20301f4dd131d00
d2050cfd641a04f6
ff06de18ef3af929
07d30609341bf5e9
dd3ff50306a30a07
1ac321dd110cff0b
0b15f908cae4102b
cd2119ee511ed1ec
1203f725fc04160a
e20223daead9ebc7
f149e6f8dc18f8e1
fbeafde60fdae6cb
0a10ea31f1e3251f
31de4ff7e91ce7ea
202715dff1d1efe1
0afd170c2fdfd4cf
e822f0fddd0639ed
f3c0fedc24fceb1f
0812e9f4d00c470f
0111e3cd0adb04cb
151dfd1bef24f11a
31f42cd8faf90cf3
1917f6220d013c19
00f2dbd031f4074f
d02d0a1be1f43021
f6030cfcdb0323dd
2101e4f9c1050e3d
cbec3a052e0b23f0
0a10ec31f0e4271e
30dd4ff5ea1de6eb
222614def0d2eee2
0afc170b2eddd2d0
0f4d1007e9282c26
cff0e7292bf40ae3
210ce92beeedf5f7
f50a17de040be6f9
0228d7f6d31b32ef
0cf1380d332fbf0e
e9dc1fdbe0fa040a
1bcd07ed3bebd903
fd42fd45e72112fc
0cf0f0d4f1f904ed
13dfd11debeb3829
0ae01cd2edf9d7ef
1139e8ffc3fffb1f
34312befedf81be9
3438f41ff13be90f
15e9f2e7f548fee6
124d1107ea292d25
cef2e82a2af208e3
210beb2ceeeef4f8
f60a16dd050ae6fa
1129f20a30010923
1507131d0dd7e406
102f1410d1fe200c
3fa40f0aef09d7e6
0935e327edfe3530
f9f01dcc4ee101d8
20f01f31f414ff0a
daf317e33df1d32d
f4e9ff3b1bed06f9
dbe410d40b06c8f6
fe2ef7e3e3fed2ed
ee2c24e21f03f6b1
0afed61af21af528
39af14db340dfe13
25061cd0ddf90afb
10021503130eda02
1329f20a30ff0b22
1506141c0bd7e407
112e140fd100200b
3ca20f09f00ad6e7
f93df5161bf8090f
20d805ece4f3fad8
034ffc12b10e4206
f0f401f5152bac03
2649d20ade020bed
110df9b4060c2ef8
11eae1d8e0fdfd14
f6ef09bf1be2cb31
df1ee817fe1dedff
0e2e26f81cc8faff
f01b03f2d9173515
fe10e430fc140df1
45ffd728e6021c3c
eac402d12900ebf3
1d1e0e31f4182d16
14051705282614dd
fb3ef6161bf7090e
1fd705ece4f4f8d9
054ffc12b2114204
eff400f5172aac06
f9e8fa3601d02316
03031f09181d1507
332a1c15e21c19e5
b8c5dde1322600f0
08fac409d6f3091d
de0be5e90302e4af
36f902cc162bcfef
fdfece0ed60516ff
13d21b05ea0af4e6
f8e8fc36ffd02414
03031f08191c1507
34281d14e31d18e4
b6c7dbe23324fff0
072807fee60f1805
0ee7190ffbf4a914
1027ce1ad5e02edc
b5381ad3002e04fa
0e21102a1530370f
efe9f5d01be9fdea
0af4eb1acdfdffed
0ced140b18f209dd
e362f33b2111f601
ebfc231626dae0ec
f8230104e236faf9
f60bdbf74e0af0d1
19eaddf9aafc0513
21bbf0f8f9f9d4de
f001f534fb06d7fb
f1dd07dfeb29c8d6
082807fee6101804
0de61a0efaf4aa17
1127cf1cd4e22cda
b73a19d2012e04fa
f1ea1e21ed2e1aff
21f101edcf03dac5
2b1cd518bd2ef0e8
11d377cee1cbeb0e
052000fb071e0423
08eeedf8f7fc00f1
11251df7e7f717ff
fdee24e22d2615f9
1a1de30ef90533c6
ff1f06df37e3ccf1
1027cc22bee4d61f
efcff1f607f7dcef
ff15290fd8f305e0
f3ece9f441ebf3e6
1414e9f804d11112
e603f7d817f7a2cf
f0ea1f20ee2f1afe
20f000edcf05d8c7
2c1bd619be30f0e9
10d376c9dfccec0e
2cf7d843eb19e033
c8defa0404e9c2c9
160f1a24d909f0e8
03baefd113f8f51f
1112fe1df1eee605
ed02b905fd2102f2
d904ce24e52612ff
02f1f5e0fa0324f2
ef33dc08ee1a09f6
f3b50e2e07d3d4d7
25edf124cf0427ff
ee12fdef15e3eded
1400c527d42f3bf6
12ec0cf42650ba04
032a0bf622f3321f
2cef2ef036ead814
2cf5da44ec1ae234
c7e0fa0403e9c1cc
170e1b23da0aefe8
00baedd212f7f61f
09f2f9261ff41ddc
f4002203f9121703
030cf529f5052b07
0ef1f0d233d4f626
f9ff0402ca330c1a
14c0eae31ee5c0e2
f717d9fffd0827f3
cfe805bc25eed0dc
0065d60523cc0423
fdf60bee3c06051a
11391314cbfa021c
28f139bb1be2edf6
2001e5dc17162204
f3eb002b17f1e70a
51f7401fe7dde740
f5120ae21bccd8fe
09f2fb261ff21bdb
f4002202f9131703
030cf72af5052c06
0df0eed331d2f826
c51a15ee18dafbe1
060010c2f11acdd7
2f39c51d19fa1720
f9c1ed102b230c05
06fafb17d71027de
bce514bd0f14d41c
f0f21227d7efd913
0df7fe0f1210eecd
221af2100826fa0e
01db07ecebffe5e2
0a150532f22339fb
d1f6fbfd20b9d502
e6e515e9dd2c0d02
02e32dcc33bbdfda
182fecf3ef17eed9
df0808d550efceee
c61c15ed16d9fae1
06000ec1f21accd8
3137c61f19f9181f
f6c1ee102d210c05
3102e70f091a47f6
d0ebf2e20a08facc
2513f70ab0093ffa
ecdb03cf2ef0df07
1e1612e508e40d0b
dc05d8ea32f7d8ac
f70e1d1413ff2de0
f7063012eae7f900
e92bf00d0412fde2
e9d9eeb7f2fa152e
cae4effeea1f0b37
e3e027c05df4f3ea
e60fab2fd30c0817
e5b8df01e8dcf612
dd1d140dda111bf8
fb0c11f1060d0001
3101e7100a1947f3
cfedf1e20a08f8cc
2611f70ab00c3ff8
ebdc01cf2eeedf08
fd05e31fd604fa13
17f901e8d1dbec05
fb2cdb1be5144c1d
fdcfecf3f607c9fa
fa2ff905cdefe9fb
ebfc0fff1de4122a
d6e0143e0d21070a
0ae50dc4f01af0ff
57f3ad1dc01a22f1
0ade06081c25ebe5
06fd1011f30910dc
ccfe18fa1a41ebf7
501a3523e60e2346
f8d3ee051fced61b
f208100dc4210c16
dae205f0e3b2edf7
fe05e420d606fb14
17f800e8d0dcec05
fc2cdc1ce6154d1b
fbcfebf4f607c9fc
ebf90afe1de810ce
bdf11606e8de10ec
ff032e2fe3081416
15ff0aebe64397c5
273de8e4cff4e109
e90217fff509f4f7
14310331c41813f9
f2f8fded22cedfdf
ccee2507c111edd9
e9d6efd6252108e9
23012508120725e3
cbed0ade21cd05ee
ff12d73efb0810f2
0ee80fd821d8e113
1414da21dc3a4609
f6d71afd01d6cdf3
ebfa0afe1ce70ece
bcf31605e7de10ec
ff03302de3091515
15fe09ebe84395c8
3027070c0dfb1b1a
0602e70e151814c5
12f0f22e34da1418
cafb13ea51fbf72a
f460010cfaffd618
ecc3fe1c02d4ebeb
04dfc511f23a20e6
00dd12e730dfd911
1008f90df91c2b00
c2e1fdbf15fef301
0a361b28080c1e0e
03d818e62802dc2c
e9d9d91fc0f72f13
f502ded80cd1ff11
2819fd2e044a3c06
2422d6161a11f204
3125070c0dfb1c19
0602e70f161712c4
12f0f32f32d81517
cafd13e950f8f82a
0a10ef140d0b1608
06fcfd97ffd4ce29
2f17071bf447def3
e4d20e010c27efde
1b01e9201adb07fb
11f1fce9f8ffe1e8
040bed1212040dfd
e422061af6ffd342
1a2adc20aa1a1409
feae0fe32be3eadb
dedbdc13111b040c
efcb06fd3a08c6d5
e2d4110f06063e1b
e0d2d7dd24e8130c
08fa22fecd070fe5
b5dbdbfd38caea00
0a10f0150d0a1607
06fcf997fed4d02b
3015081bf647def4
e3d30e000e27eede
1000fc0afdffe3f7
03e502e21719eb2c
650ef21beb0c0513
f42723cae4d603f8
effafc0ff310103e
f1defaeffefc3615
142ae535d5f23deb
06e2232df1e0c813
0e150ef40df61c07
d9ed19e4010fe309
e015fc3ed0f9251c
12f3f9c820dbc60d
fe3b231d0809231f
b608eef801acfd0f
d01ffeedb9300a08
c10bc3ee35f1c200
10fffc0afdffe3f8
02e501e21818ed2d
660af31ceb0c0613
f62821c9e2d702f8
4520f516031d1e00
c904f13620fe01f5
171de51210312be2
e3f2faf10414abdd
070e0c04cff41a11
d007f9d50af5df11
09060059f5183213
17c037f7012bf609
fd10030af34a0e0d
1aedfeba2f0d0be7
1fdce40ff06a01f4
f0fdebe806b6f902
2733262434e40e00
f7e3ecdc3716fdf5
02050e21d8fcf5bf
2ffd0e2315f5d8fb
461ef616041d1eff
ca06f33620fd00f5
181ce61312302ae0
e2f3faf10414aae0
04fa12eeebe40602
f1ff0afb3bdde8ec
0dec08dfd3111304
f6daeff3fb4bcced
01e90df0fa173af6
c5fbfdcf20e8d421
2138f73ff50ff20e
d1f019d3f608fb23
c9ec001bf42bf83c
0b0226e8e2df1219
1b41152dee5a30cb
0ce4eff3f0cc0501
1a3dff13e5e80323
d00cee05151bc3fe
163d1014e431ff03
e8181eaa04e4c412
04fa12edebe50601
f10009fb3adbe7ed
0cec06ded3131303
f5dbeef3fd4bcbef
090e191b081c081d
f71f0eb620c1d727
0f022b2220ad0bc3
f3dcf9fa2cf1cc31
f80f1100fa1838d6
ee121bd5f801baf6
2635d70dfb38f8f6
e8eed5e7fef5f513
e10ff41ec8f920f0
d2fbd7cb43cff1ce
e72306f002f7190b
e212dc0ce60d09d6
2721e014effd1013
e3dbe2d321c8eb04
2604c808f53bda02
f1f3230f14f3ddd0
0a0e1a1a091c091d
f8200cb51ec0d929
0f012d211dac09c3
f2ddf8fa2befce33
4d010922fa032919
e8feefeffef3c34d
1301ff3bf36deb01
f5effaff20fae029
24e62d0eef11322e
fdfb20f100d4f4f0
d6101d1807220220
10f5d5bf48fe17e2
02f2c40bdc2004f2
dadae5e12f030a13
191d1a27151e58e7
0cf7f811d4f1cf06
12f1f907d9ca19f3
ede412d41ff9f712
322aecec2f0cf92a
eec61cf52002eb18
4dfe0a22fa032a17
e8ffeef0fef3c64f
1300013bf76eeb02
f5f0faff20f8e22a
25002a5bfbfd1f00
fe130e293cebf3cc
0902e715eafe11da
0901e2dce7d49f18
e80960160bf827e4
efdce4f7e5e305e8
e00a2142d6f0080e
d72019ba13e4caf2
2e31d21cd71935e0
d8f7f41205dd09e8
031716f824191603
e8cf31dc11f7f12d
27fbedf0f91724e2
fbcefbdd17c61207
3d05fb0bd3eb080b
ecfe190902e320fe
25fe2d59fbfd1fff
ff130f283ce9f1cc
0901e816eaff0fd9
0901e1dde5d5a01c
16170610de18f3ec
0d0c201a04e3ee09
32eb080afd100ad6
f0a80ae4e2d4cefc
1fe91b39d72b0f0c
e43023ef0015f016
02154834dbeb2203
24d8020135fbf714
37df131aec1e4541
fe25e5e11218e206
07d9edf7fe181733
0ee72711ced725f8
114b1ffee50f11d0
cffa04d51cdff40a
1148162b121816fd
cbdafac807e9cc28
17160710df19f2ed
0d0c211903e3ef0a
32e9090afe1108d6
eda909e3e1d5cefe
10180708f607ec2c
deea1234f105b807
d9dbc306e60b0a15
d6290f1721e3f52f
57f72e2d074710ea
e3cae5e01ef7bd3d
d809f61f062b1b0e
efd9ccf70fdfea2a
1122fc400e02fffb
f218e2f802e8f90f
0e2227fde71721f0
ddd5f6cdeaf203e7
40ffef1bd6f8080d
e7f00cb93df3180b
0ce2f5ff09354023
20e2e0cefa1ddd10
10170708f708ed2c
deeb1434f106b90a
d7ddc408e70c0b14
d82a101620e2f72f
2e112c2213213b13
03e21c02f208fc01
30440a1df53042e3
e707badc2af00d2a
3726dd0bcef30f2c
f03426f2edc2ebfb
1c160ce9f94e12ef
f6e90df7e2021afb
ee0c2c10f20c0606
f0f500bc3ac816d7
e7220627fc0803d6
e42004bf170eed01
22eaf7ee20f92413
da1cebf7180ed9fd
111310fed7f61ef3
11edf7def8cac367
2f0f2d2114203b10
02e21c01f209fc01
32420b1cf73041e1
e808b9df29ee0e29
1406544bee5212e4
0605f8eb0e0afa0d
ecfe2044ec1afeed
c2f50310f9e5e8ea
27fb0713f53c1cfb
18e602e21131e920
e10c2f2212173bf1
080a19f20b00e727
2eed041bbf20ffd9
bbe9e2fa11e803e8
1c2fc5e3e4412ff0
c0f6021dfb33deff
fa1af3fad6d5b438
041e2f250f07fcd1
06f2f8fe01dbd7bf
12eb2c30e83b411f
d908e4d5eadfffe5
122b18f5fd0e2c8b
12fae3060b02dd14
1e33f611f81ee903
e6fceae114fc04ee
0601041be22e2711
d8fe12072c0ed4e7
1619f40aeeef11ef
bd3406d311f1f0fc
0b4525f0fd07fd12
d5f4d7f0e4ffee31
11c90534dc2e0ee5
f4dcf5eb00b3f7e8
39ebcf1bff1907da
f3e3ebca2fe4d60d
11fde8ebe0000228
c5b90c0933d4be17
e817fb25ed2706ff
e41cddaed5e8e412
31d5011415ff3d16
df20eef425f2d324
fc0416db0adf27fd
eef5e5fae0ee0c17
091c3d23ea15c816
16f729ebfdfcdf29
0d4524eefe07fd12
d5f6d6f1e400f031
0fc80734de300de4
f3ddf5ecfdb3f6e8
3805df0926f2ef11
f0f6cf0f03e62505
eef8fa0ff90af0f5
1c061accfdf9b8e3
110c1915e01d1b0b
fd2c0e0ef9edd629
42e0fcfcf11a3707
e5d2cd0223d0eb1a
21d51b11eb2610ed
f9b1e0da12f5040c
f61832eae92bfc07
e4e70dbcf710b0fb
4bfcfb070c1207c3
12ee00ab3acdfd2e
2f253017020cfdc9
ec1914f1d0f1ced9
3803df0a26f0ef12
eff6d01102e62504
eef9fb0ffa0af0f6
1c0518cbfdf9b7e6
0214ee35bfeb0d0a
e4eed40b05ffc91f
e1f22534d240ea02
eefe02f111c9c732
0b151242381e43e3
fb3a3cd0da03caf2
22e90a1be91ed9d0
cfd1fc12f4d9f70d
3c114033021b1216
db11f522eee1e5e0
0109161e0d12ecf2
f5dcffe831e42309
19f608d00e1b0406
1cf4eeee04f4bd45
3e13060e08f2151a
d3fff6002100f615
0314f036bfee0d09
e3efd40c05ffca21
e1f32633d441ea03
eeff01f10fc8c935
1209300ce027e7f8
f1d707dd25dcdf24
f5d5123bf10cd5e1
f83af6d903f2fdda
39fbeb0ae414220d
e101eb1ee4e7fbf9
173fe8320ff91d0d
efe911ee17fdeff4
f5ec2101130b47eb
dc0ad1061ae1bcfb
3ad1dd0706fc27b4
dbc8e611ebbc2228
18c513240b1106fa
f4b5c7f419bbebf6
1735272e07f92dc3
060c1cf9f1fff807
1309310ae228e7f8
f0d706dd24dbe025
f3d5143bf10cd4e3
fa3af5d902f2fbda
c51223172c1c1efd
c1ff10da2ee0e60b
4cfc0a131c2be4d9
ec14cbdf68fd372b
13e3f01402fff8ea
f5ffefece5e60412
2ef811f817f530f0
e9ce2de516d607fe
0b221d161b02d10e
f4e8e3daf60eb3ec
2bf1e322e123261d
ebe2e822f5c8d230
f5d90def1f2709cd
d90ee0e816e2d3f3
061504faed0938c5
f4ffd8dd09f3d5e1
c51424162d1b1efc
c1010fd92ddfe70c
4cf90b131d2ae3da
ed15cae168f93929
2fd813111823eeeb
f5d825d6083eeb34
290e210be53d0bf2
dcd9e1b018e3e1f7
1a140112232c0fce
f5f2f6010af0bb11
10ed0ff419d924f7
f90ce2f8e6fcf9d1
ec0c1c0df820e900
1909a1d9e5eac21c
11f01108ca180cd3
0fc21904f2d0ed31
64ee08e8f60b090a
0f04d9e020e5fa1e
20f6f810fb00060f
c1262fef09af01e9
2dd614101922edec
f3d923d50a3ded35
2a0d220ae73e0af2
dbdbdeb117e2e0f8
142de00ae71c2853
0230e2dcf0eb050d
d80b08170a2719cc
d510f1c0db1adf0b
230c0a22e0f9f0e7
171009d8faf10f0d
fd0af5ecf3271ed9
e1d0c90a1027ef48
04ef14111d2af0f8
ad18d1f01ccbe21c
21fc2d2119363406
e5e8c6f93010f418
bed3e4f8deeb03f0
f912ddff0b5403fa
29dfd7d0e1e1e731
fad8340bf807edf1
ca15d7e1ee0fe023
06dc01dd23fc12e7
1f1e030404debf28
2726f410e52d2730
c2f9d70bfef63808
2b0efce8d81237dd
ace2f3eb2bdc0c0a
10dd28091f0826e4
c7fa00e9faf6e80c
1aeffbfa0101ccf6
e212a2c9e4e1ea07
04e4fe04fe0e153c
d7ff23fedabbdc2a
210ad80f022c1ed6
dff3f1fde8f9f0ed
1c27f4001803f8d6
28f3fed8f6cfec00
0c100c35db3aeac4
0b2b17111c09b819
093338170ef7f512
e816f10914fffaf2
32e20e13011ffcf7
ced7ca06dcf2caf4
32fb3a31d7f121b5
031ed7fc29d0f036
19eefbfa0101ccf8
e314a0cde3e2ea08
03e4fe04fe0e173b
d70123fcd7bcde2b
17fd07fbf336250f
12dede08fef0d8f2
3727183af71bcad4
bff2f80524fce11a
0e2cf9310a4f41f9
1724ff20f9f3fc26
09ca112013f42530
f40d04daebefccf0
09ee240feb040618
d30513dcf21bd940
24d5eff3193207dd
13cbd9d1f9e5da24
281519df3345e3e0
1024f2fdfbfc0d27
40fb2807d4ecd9fd
dc11c9e20de3072b
17fc07faf537250d
11dddf09fef0d8f3
38251a39f81bc9d6
bef5f80524fbe21c
f1fd0934002ad7f5
e2f300adc4c0dd09
f3d11334050fd3f2
dbf4e20e01e8fa20
470920fccd0621d7
dd2afa02210bbfe6
0c0b0c0e11feeb08
ef30e60a12e6ae30
f0ebf5f81b0648c9
d2dee70effd217fd
461701f71031d603
1005d9130b24f81d
13f2f00a054b03e8
04fce7060dedf7f0
f8f0312b2f0a11e7
bbcff0d90d00cc20
f1fe0b34022ad6f7
e2f4fdadc2c2dd0a
f1d21533060fd2f3
dbf6e30f00e8fb20
1df710040a2321c7
0fece7de10f5c9eb
0deafb42ef19fadf
1cd6f9050bc5e6ed
1cee1cf5fc0cf7c4
006bf50802fccc08
de080df80220eaf7
e7fed7eb10e60241
58e1f13efb3a1cfc
b7f9f4febab4e210
3337050afdddddf2
d71503e8c3d7e824
0b15382bfc0f101d
f71fb9ec120de813
1c0303edfef5dcf8
f5e8fb28f804ee0b
1df610030c221fc6
0eece6df10f4c8ed
0ce9fd42f01af9e0
1bd5f90509c5e5ee
f8f64325f6f2e4fe
03ddeb0bcab8e91f
2401fff2ed000210
e1fcfaf301d2dbe5
fe1c0ddbf7110d25
fc3423ccf604f62a
3ff3e76ae12ef8e5
e30e031710d2032a
f50631192a22e8e0
d8efe9eb16e7121e
140622f82c1548b7
e252cef003ffd64e
1ce32ff50b130332
d2f0f3fe29f10218
0618071928f52e14
ed09f20debf2ef34
f8f74423f6f3e4ff
02ddeb0bc7baea1f
2400fef2ed010310
e1fdfaf300d2dae7
e912162227f917ed
e9dafdebe8c2e914
e4243e25df03fa02
121adaed100de811
26da10080c1d4300
a9f10807cef14808
5db6191c021e1ee8
de0feddc2f040ff8
13f2fb1efa21ff10
c3f7d6100adcc40a
f3fff4e4340f14ea
04fed80c04e53751
f60afb030b2238f7
e2190ffa1bf5eb4c
22f50b181036e019
010bca0eec01e735
e913172227f816ec
e8dbfdebe6c3ea14
e6254023df05fa02
131ad9ee100ce812
42141efd11db01e3
db35effcf4f5f73c
31e12e08c93e21db
df23dee3e3c920f8
2023f0f1fffb4fc7
f705e0f3e9c0f005
0efd0cf92d22e804
031df10af203fbfa
e707171015363b10
0e0be4d3d6fc1201
111edafbc9f6a70e
e305ea0321e1e51d
f3dcc8dce00ae813
f41033271b10f20b
e527f5e8dfe1fdfe
f0c2250b0215f5da
b3f9fa0be40bc31f
460410df151a0703
e21ebc00fb0800de
23f9b9f0052e1401
ca00dce206fb0a09
0d11171502fe0cd8
d910ccf50d04033e
eb0526d33a6417bf
111beb182dfa0e04
0c3435e63a70e825
dffbf70314bdf717
20fc33fa011a13ce
f40ec7f6ee0c0c2c
36fdf8fb0617f0cc
fdf9f2fcd909ffe5
2eee29dae20428c6
effd231901faee35
22e530220d1037d8
0f06e8d3c4cae2e9
f1e00ff3e709e5ff
f20e0ae4f9f8e3f4
18ea084c19f412e9
f91c081409060f0a
160d5023d5d418e9
e5281bdce8ba131f
0e3434e43e6ee926
defcf70412bcf818
20fb33f8021a12ce
f40ec7f8ee0d0d2c
f50d1cf413f509ed
f4faead8031c1a06
f7bf0c034d2210c0
f717ac17f8c9f332
353d1355c9d9dad3
db03e121fdff07f7
0dd81a2a0a1120ef
d451c925ece7f60c
d6da1c0e0306f9e9
d1fede01c7dcf720
f505061f06341fe7
def9e4fae6cbdaf9
1efe09f1f50d26fd
e407362212d20d2a
351ff316f406eb26
f00701e2f1dade21
f60d1cf313f509ed
f4fbe9d9041c1b05
f5bf0d024e1f0ec0
f817ad1af6c9f532
fb1632091d100bfd
0c12121ce8ec041d
f7094618cadfe30e
cf21f5cf08140c18
3705da24072b12f8
e8ece1e605ed061e
f5dc02ebfc1e1c1b
e6021cf316fede08
13e219f7f8051fb8
ff46daeed5c60b3e
30ed1cf61b0c020d
c1011709f1f005ee
09063023ff17de04
ecdfe623cad7ae48
2ade59165133f4eb
1505f71318f4f942
fc1632071d0f0bfd
0d12131be8ed051d
f7094715c9e1e40f
d123f3cf09140d17
0ebe1e23376dfb17
c21a03d9fae2fb09
35ef08eff6db01af
f4f0b8e8eb231420
1eec27feec1c0eff
f4e6f2f10efee842
dfde4405eaebe909
0815dd0ce5c4ee0a
07e2150210d538d9
e7e4ecf8c1d1d91a
1af5e1e8ebe4e511
e11a1fe2d8e920f8
f9d90cf003440dcf
0fd1f0fdffdffa3a
1e051e0419360010
ccfdea0603ffec1b
0cbe20223b6bfc17
c31c02d9f8e3fb09
34ed07eef4dbfeaf
f3f1b7eaed24151f
1d420debff18f1f8
d217ea05f1b90e41
f4d326013cf90cfc
fb18d22218fbed26
ec0aff44262f48f2
c62a14e10e000338
010fd1150c0cfcca
e4060820d6d8fff8
35ff1fe80807d9e2
b308eafa182ad30d
fffd0ef50f1f0adc
fe20d6fa02fff212
27c022e52de8ddfa
df1ccad0f2eefc07
e1231711e343eae9
191cbee5e7dee2db
1f410cea0018f1f9
d319ea05efba1040
f3d326ff3cf70bfc
fb18d32418faef27
11e035eaf01d07fb
fb11cd121af20509
20c8fce5271111ed
18a6e3f7d1f8d71d
3b1d1a0efc03eadd
081be6f9f5c8041e
3d1c22e332182ecf
e30af006faee16fb
eee005e70c03d5c7
e4efc9f920c8141c
06311013f80a34d5
0d31fad70cf1f403
2cedfffdffe513e6
ff38fa05a30f2c1f
35d4f521184e1514
0041e7c1f610fdf8
0fdf34e8f11e06fb
fb12ce141af10509
1ec7fbe5281010ec
15a5e3f8d0fad81e
481e0316223c13c1
e8fbf72efad7f318
eef503e90b35f804
102d060808c8d4ee
24ff062934f9b0ef
fdf9b217cef31312
33b029f50ce624f0
d6d5e1eea5ebf3f3
2bfb3203e3fbc4c7
0c29ded106f4f000
08fc23fac906f8ef
ea0ef818d0df0332
03e7bbf1f3e40a15
f32955fde02efd0a
1bf3e1dae42ccd29
1d0203130c2219ec
022de31e35cc0c51
0dd01819151bf2f7
e1edf40426f21b60
1debefff39f20af6
cd290b07fbfd2304
09e71d192f26f016
0a02fc0be4ebfff3
02c0fb1a021506ea
e0ecd528f126db28
1a0b3723df00f0f9
ee2ff3d4bfcaee15
06cd0e0be904d2b9
1939e02f00c7ec36
e2c4cac7f8e4faff
f52cbc0f0e0f1637
2321042e251b0ffb
ea1409f2c007faea
2e1cfe001af101de
fb18d3190fcc0d23
3bfb081f223e04de
fadfe3eeedf4f4fe
15ee4ef805dff810
f4ffce0501eaea02
11080307152b0119
ed120022cbf6e750
1a0a3821df01effa
f030f1d5bdcdef16
04cd0e0ae905d0bb
1b38e230fec7ee37
fc0c1026fa0edb0e
d7e6feebda0bf807
eba010ec3c1b04dd
11fda80fda1ed73a
0cee1900175225f3
cafdef431fdee122
fbe81dcbe21fe800
ea34e1dd04e70319
36f9c927e601ddd5
f117b307f507fc1d
0508fff30d1aef0a
1508f4d1fed4051e
1fe52ff0293ae812
e1f9040ae1f80e2b
2ee520162bc22500
0810fc04dd05053b
fc0d1126fa0edb0f
d6e7fdebdb0df807
e7a10fec3d1903dd
10fda912db1fd93c
00e71acc040ff9c8
e5fcf9dbfdddc3fa
11dd09e7fcf5fece
df0a04f01ecc11fe
f0ed3c10fb19e10a
1ff2ebe414ea1135
28f632032b18f3bf
d5fce327b0170410
1503e53b39fb22c4
0832111b08e7fc0b
23c40e323004ddc2
e0ebdf04c512e4e5
2ee823ed1f200333
2b06ec3005c7db1e
18ee400f05dcef09
fd27f31d0cea2624
ffe718cb050ff7c8
e4fdf8dbfbddc3fc
0fdc08e7fcf5fcce
e00b03f01ccb11fe
18e92ff0571af6dd
f2eaf82515eb0b37
01ef08efaffcfbd5
0202cffbf2d9fa22
19e644f320ea1705
252513ffd7d1f5fd
f8edf708114dc8f7
0d0bc32c1cf402f0
5203221b114418f9
e71deb24f002140c
2bf2ec373e08fbd7
d426e7eb1a160418
04c8182df7eff5ec
fef3ea21b1f9142d
f6d61b0c451619ef
ecf00c0b0b31e70e
17e82eee5817f5dd
f1eaf92615ea0d36
00ef08efaffffad5
0202cffcf1dafc22
35c80efb2905fdeb
1501fbd0fdf12e1d
e1d7f918172913e9
30f224fd07ebe927
03d205f1ff13dac5
ee34e4fce5bdf840
130c66fb07fa01f6
bfdc0beed6fbefee
0cbe0be60e231014
03f8c617d80fff09
38faf0fa17ebe9ec
1503d7f7fcf206d7
30c61d10fac9f0ed
0d0dc81fe3ea2401
2af71bf8215315de
e9f7e937061cf152
33c60efb2903fdeb
1500fad0fcf12f1b
e0d8f919182812e8
2ff024fc06ebea28
16e00509082819b9
da08f2fed1e41428
25f1e0ea110602ee
f7f5da13d511e92e
18e215d0e904e900
ee0211f2e1dd29df
f8dd3ae5184c08c7
25f7f714d6ede545
06fd043cff1adb0e
e6de202204fc1514
0bdd1155211f12d3
fdfacc00dbe117f6
eecf24f4ebe2f6ed
d215f6feff21f210
ffca38b3f0dcf221
f334a6e9c7fbf511
15df0609092817b8
db09f2ffd0e61527
24efe0eb120602ee
f7f5da14d513ea2e
0bee26e022ce0b07
2314e102ecdd011d
14091ced0d1601d1
e820e90a151eedf9
f0de17df111013f7
e0fef2fdf3df1ceb
0de0fe2d4d08efe6
d1151df9b611fd24
2e0b051017f00dd6
1ee9cfdde9181416
28e944df1123e7bf
fb3fec1309c81a08
05fa4e432d2ec9f8
170e0e150a13b802
28f9fefbf647c8f0
053c044c14f5f433
0aed25df21cd0b06
2413e103eade021d
15081bec0e1600d1
e921ea0b161dedf9
f533efd940ee021d
113ffb03e0f50919
04eee2070e2209de
0e32d4fbda27fa21
0f07f1fb2321f100
2b1ddc2ff815da04
37e0330f05fac6f2
eee704efd4d13fd2
11e5f1fb152907ff
e207b5fbec3af74d
fddd231220f1d9b5
f2f5b9fed5fe1c0d
29ddfbffd5451bc4
e02fdc1404d90b13
23ee2dfcea1314fa
0a1cf426f8e4f424
f733edd940eb031d
133efc03e0f70a19
04eee2080f2208dd
1032d4fcdb28fb21
111812e4ff091af1
032b0c17daeff7e3
1fc82822f92ed9d4
f71ad2eed3ddff06
0d183aff1a2c12ee
e921f3f6f2e61ced
010403ee172a34de
f343efd40107f80d
1bdf1d291df82fd8
0031ea572f1f4719
080b050431d7de07
3e0f02f7cdff0d32
12f54fedf7f7dfde
eb1bed0bbcca15ed
fd0002e426f7cbca
db0414321215e83a
121711e3ff091af0
052a0d17d9f0f6e3
1dc72920fb2ed8d5
f81ad1f0d2dfff06
0afe18f020f719d9
0214f901bddf1aef
11e915d2d12001e0
d10f9d12affb2441
0fdfeccc1002a5c5
f434f6ead3ea1509
32f6f9d600291ad4
143dc705db02dced
000226000f010601
ee14d637e0d728e6
f0ef05fb180312da
fee9fad4f8261636
08d40f3c01160adc
faf1eedde4270ad8
efe607070113ed0f
fa16062f24fae637
0afe17ef20f518d8
0214f901bbe219ee
10e813d1d22100e0
d2119e15aefe2740
49fc2eea343fe0d9
fd17e20019e05e11
f0bbe7d80223f1cb
e120f5fa09d1021b
0616fdf23fcff8ed
f418f1da0cf51a1b
30050ce91c1807d9
0bebd7f9d10ff207
eefa320f35e5cdff
e7def107e706061e
17c606da0c321015
eceeb545ebfd0210
f2c9f3c9fd09f8ea
0c1ae3efd71f0d17
f4bd200218f51afd
252d0ecf0c0bc209
49f92de8373ddeda
fe17e20118df5e0e
eebce6d90422efcb
e221f5fa07d1031b
0be543e52c12df00
1200dbe2f8e92346
e806221912f6dfe4
f921f022f5f619f0
12eb06cb27f4f7ff
eefddfe9dd0e31fa
fcd606e7fc35f7f7
dc120af6e0e7ff2a
f812085519fa05ec
f13cd30ee49d051b
28194806070424fa
f33ffe521cf4e92e
c8f0ff0ddfd619fd
e135f512bcf20d33
fd04f1d524fbe2df
e2290d2ae33efdf6
0ae442e32d11df02
1200dae3f7e92644
e906231711f6dee5
fa21f122f4f718ef
f5121c12fdd3d0d1
f8730afafe08ffd3
25e72512171c020c
fbeee0f9ca0fef1b
e42f03cc1def01d7
ee1dd4dbdb023941
060013e0f64111ef
1be71d19fee8f833
010909f22640dbeb
0d08f6120a311d14
1adc44d7100d13ff
e926cbf8f70bf20e
fddc25fc3306ea25
e31c0d21cbde0c48
f9c8e0cbfb0edd0c
e542deeedb070218
f6121d11fbd3cfd3
fc7309f9fe08fdd3
24e52611181b020b
fbeee0facb11f01c
f0d507ee1118e6d3
ee3cf30cf8ead5ef
18f330e91effdb00
ec15d733e7f9df18
f41015ef2bb5f002
fcfcfbfbe3e813fd
42ce47fe0c2625a5
e0f00b2b00f210f8
400af4effaedf201
0b42f5e0d529241c
d6fd10ec25f9e4e7
3e1325e216231408
ead531dc0a1ee5d8
ea0cdcdfb8c9f835
e9dc2df11432dbd2
f0040f13f90612d4
efd507ed1117e4d4
f03cf30cf8ead4f0
18f22fe71efedb02
ec15d934e7fae019
f9f4fe03130adaee
1750edf7f2f81c33
3ff617e6e9d2ebda
df2be821e6162315
08e2202b3ddf1023
f41600c101d50007
04ed12f30633f7e3
1522e4efc7f6df0b
da0428f53313bd16
cdfd1608ed182252
dd061710f915ef0b
be17eb74f9dc010f
ceeb1def061f1ae4
fc16f801e40fe00c
f5f23ab635eb01f2
f60b1627f1032b17
f9f5fe04140ad9ef
1a4fecf8f1f91e32
3ef316e5e7d3eadb
e02cea22e7172414
f5041ef5282a0cd5
f009d806f7ef0f06
f7a7f8243bdddf04
dd18c104e2df26fa
f509f8ec0320edd6
0105dc3cb2fb1444
24ed11c10614c119
322817e9e904011c
d4d3c60a0a3fe2e3
fb3ce2f4002f000f
1cd902e900e202ee
07fbdf0bc903cce3
0fb421d93605e9ee
0ad3f8132b2bf126
22052dfeed0ce4e5
e7fae116e70e0903
f5051df429290bd4
f00ad907f7f00f05
f4a7f92439dbdf05
de19c106e1e026f8
ffe5f1f44203ebd0
06f20bfcd6f30a1a
ffcb1be11103002b
db2d1a0ef3d11f32
f3e70007e710b4f0
01de1bf8f7f2e9d6
00e9e4fe2df2a8e7
f42fe2e1d6280205
140a25ce150709f3
f90eaf1b25e9fb20
1ae031ac45f32404
4e17f31301e70f09
ec0717fd0200ecc5
0524dbe6e308073f
35c208c511ec0a12
fb0bc1f4e8131719
fee5f0f44201e9d1
06f20bfcd6f50b19
fdcb1ae01102012b
dd2e1b0df1d22131
fbe503ce12efcfde
071d1020c0e0e71d
23f038d60f1bf4db
e5dd1418fc11fb1f
f1e4f7dc2602c4fb
17cef403f5421213
0edef1e703e6cbb3
fa50daefc0e00905
f4f34bdde013f7f8
f42df109ef18f008
00da290c1b030efc
d150ecf8e8251029
d22c31f40c08c2e8
2f22e116e5ef26d9
fcf2e3272c21ff0d
db19ff08ffdecfed
fae501ce11efcedf
081d1120bfe2e91e
22ef37d4101bf3dc
e4de1518fc11fc1f
