d1e117fb2bd916f6
d400e824100d042f
02f3212f252322f0
cd2ad9fcf3cc3246
ecc8fed4f9fcf1f1
f714cf32e8cf1dcf
0ddee8fd052db6e8
f30baf13e2151626
e9f3ee221ab2ead6
ed21f20f063df0d6
02f74ad6160cd6f3
0b020424ce081004
f7f2d31316f2ed14
112b07f5ccd21726
0b08fed019ef09d9
06f2d914f4f7081e
f40c05070cc0b8e0
fbfafde3e4fe1af2
15a6d7d331cd0c09
e401d908b5f61b29
13dd400233ec10ef
150f0f25f8d71104
fbb407f71bfed521
3f32ed24d6d618c1
fdfffbfbe60deeb4
d71af61c0637dbfe
efe71c1b1c16f1e1
e4cfe13309f31120
19fb1bed011a09cd
0446f91ef6e82107
f7ed260720110bc7
06f2d914f4f7081e
f40c05070cc0b8e0
fbfafde3e4fe1af2
15a6d7d331cd0c09
db12de59fb301f0b
120019ff51e8c50c
0903ea3610103705
c7effb10244e0107
f02c0318ecf40446
0eec04ef4ef4fde0
e9f1f4e6e9fa1e0d
12ae0efb2400da12
f81512f3f602c52d
c1283121ef21cdef
d93bd9eb01024316
f1eb15ff0d0208d0
fb07e518d4c8f409
1bfb0ec402ee0e07
1421eb330109f21a
f4c6ffff14e50dff
db12de59fb301f0b
120019ff51e8c50c
0903ea3610103705
c7effb10244e0107
28eff35115f60f03
4d042ff1fe03fde4
f703f5f9e4e33cf0
dede0de00d0ad700
1ff6e10fbefb532a
35df2edae9fafbd2
fb1ef849d41a2e12
03d60a182716020a
2e400c01e4e110f1
fddeec0f17d1efda
1600e10bff24de43
f10f230715f3ed1e
0219f3e7d4030138
0b0f10c71efed4ea
f33205fbf1d8d809
31b31517190d3a01
28eff35115f60f03
4d042ff1fe03fde4
f703f5f9e4e33cf0
dede0de00d0ad700
0c0d0e30c11e0e36
e1ea16db1df228e3
ec19de36ebf20a26
40e8e9d6082ad226
e71f100e082df21d
eae743020d19c1f9
dd12d9001a04edf4
f715ffe0fb05f0ee
f001d410d500183f
0dce0d3d0c0300fe
d3582012e7193527
bf17f41a29ff26e4
effafbe3fce8feea
d4d43dec4702effc
0c1dd71f04de45ef
f6f21cea2ffef0de
0c0d0e30c11e0e36
e1ea16db1df228e3
ec19de36ebf20a26
40e8e9d6082ad226
002ef912d411f8f9
19e00f2cf4ffe7e1
0245e5e8e0f0ea29
e5072de1eb3a321d
e4241b2ee2241c47
ebe03ad1f7f2e9f5
dbe8cf0aff09e5f9
eb0ef7f242d3eff7
3d23fd41f8112c1d
14f105df10ddd3ec
d820332b11dd0efe
19e050021525eefb
f523000cd0e6ed0c
0ee1272542fbcff6
04ebf8f6c9172a1b
def906f2043addde
002ef912d411f8f9
19e00f2cf4ffe7e1
0245e5e8e0f0ea29
e5072de1eb3a321d
040cda44ef02d7fa
04c123e01924ef07
f3f1d40ffc02462c
020df3f3fa0dd3f5
08f0f317e2d5ff07
13cf21fc0dfb0810
33d5f3dadd2a012e
12e21bec03e505ac
e4ddd1cf010b09f4
0eccf7f20efe27ef
db35022e08eefd0a
ede911eb0111f3f7
0a1fee18adf835ef
0ec82df2fef2d3e1
2a45fe2ed2db4208
0eeecd2650d707cf
040cda44ef02d7fa
04c123e01924ef07
f3f1d40ffc02462c
020df3f3fa0dd3f5
f736e117c60c0cf4
23cf04311ff402db
eed7c8ffe7e417f3
04da0b07f846f6c0
0b530dfbbef52717
0a07e9140ae900cd
d303ef010c1d01ff
14ce12ebf9e5f216
fce6d45318153224
fde832f12907deee
1645e421fcfbeee2
fbef19c3310fd6ed
27f30e1ad8eaedfd
000d11f92a0be4c1
ec24c419ebf6d326
c7f6c9ffffe4d00d
f736e117c60c0cf4
23cf04311ff402db
eed7c8ffe7e417f3
04da0b07f846f6c0
eb35ebf7e92208f5
eb120cec4b22f7f1
0005f136e7eeecfb
d7f1fbdfc61e2401
df07f305f1d221d9
0bd525161bf411db
c014d4e201e7222b
25d82a090e09e8e6
ff29f1281612fd14
e3cd2fbf3009dde8
07e014cff0071538
0dee23d048b2df0e
0e19001cded6ecdd
ebe30ef918f6e3e2
e4fdfb1eea155a3d
d3d9ecfc14fb04ce
eb35ebf7e92208f5
eb120cec4b22f7f1
0005f136e7eeecfb
d7f1fbdfc61e2401
14210515d20df630
0a1d0e270802ea01
2dfbe026f81217fd
d1c023f5053704b3
26d6e1d5d1131912
fced04ff4305f0df
0715f21a10161d04
2cc810ff0b2deb0e
ec38d35807d00e06
07fb11f92a0f0fe3
060a020aa8110326
1bf0e8b7fc0d08c5
005ab324f21518fd
fb091e000bfd0906
ba2713ebdb232bf8
15f6f5fae7fbd616
14210515d20df630
0a1d0e270802ea01
2dfbe026f81217fd
d1c023f5053704b3
d3261531e8f30303
0b0e23e80bf3dbea
f618171ce717e810
1fc2f2e50efcc50b
e81c21ecf4db1511
e8ea370e0a3c3202
1050e80bcae72523
ff021a101220c0df
e81fc524ed0d39eb
01f127de102133e2
0b0a0dfe2bf92143
090711eb01ab15f2
010fd029ca0b0d1a
f90c261337e5d522
123fc40acde7fb1d
d014d9f90fe502e0
d3261531e8f30303
0b0e23e80bf3dbea
f618171ce717e810
1fc2f2e50efcc50b
e71de21cf11efb1d
f9ae5adffd10f5e9
f6071dfdedee0516
baf61c2235edb909
e31de1fff7ed110b
fde412f115200ebc
c61f1f08d6ea060f
12052ff137daf60c
e8d804e4a70c2523
2dd6ff08272bdcde
25f0e5160cef0fc0
f8ab23f020dd01de
311b0038281f130b
e4d9fcd8fd0303d6
ec0be122ddf60bf0
0119f4e8ef0effdf
e71de21cf11efb1d
f9ae5adffd10f5e9
f6071dfdedee0516
baf61c2235edb909
0a30d7080729d410
1dde09de23dbd9f1
eafa16350ef612f6
f40717ed0e0e08d2
1821feea110919d9
eeec0ae91f23d80d
14f60a09d21201f0
ecfe370031f2e7db
ee13d5371bc82fd9
45dd121c2006d0cc
10ff2825e008021f
24fbea240b08e3eb
c82ad51df239f951
fed436e1242824f2
2f03e9f2e5e2263c
e0b71fee470f01ff
0a30d7080729d410
1dde09de23dbd9f1
eafa16350ef612f6
f40717ed0e0e08d2
011915e3ef293738
dd0a230dd8f919c3
e4e6ef49b9e91c0b
08ebf7c73de8febf
de23c0550dd03ef1
d70a3eec2316f4fd
141701f902ead7de
f8aaefe44614f708
e127ea0111f70815
0cf2f0f316ff0809
163702f7d7073b1a
efec23f8fecefadd
0008f5f2f80c1b20
1e1717141408efe7
002ff633faf61d00
1ee42a1d380a150c
011915e3ef293738
dd0a230dd8f919c3
e4e6ef49b9e91c0b
08ebf7c73de8febf
e51805e2ab142663
f7bf13ed2408e9e4
13cdeacf16cf071c
2202f0ebfdce0bf7
04fcb51ff8060a2e
1b1353ec1639cbeb
ec23f62ede0724f8
1af00be90de90912
fcf50cdffd1f1811
fce9e7f721151e07
23190a2be5142903
fee01603430310dd
0941fe33effffb03
e3c011f61f12e3f8
e70cd42744e12314
ebc512eb33fd0a1b
e51805e2ab142663
f7bf13ed2408e9e4
13cdeacf16cf071c
2202f0ebfdce0bf7
0320ce1dd5d91c0d
ef03f8e636edc7f6
f60d13f6fae20f13
17bc2019f744e7f1
fd28e7efe00f1e0c
43003bd62300f2dd
e7ea1016ed240f2b
f9b200c70fffeed9
d1060217c9090809
d2b80b040ae517d4
10dcbc1d002a0001
ccb4282ff0ef06fe
00e51de2f0ecf3f3
fe04fbb80f1bceeb
2021ef17e20c3d04
1df922e51d163dfe
0320ce1dd5d91c0d
ef03f8e636edc7f6
f60d13f6fae20f13
17bc2019f744e7f1
3f3af424d9d81e0c
0807121a00032ef4
fce41e17e4f7b92e
f8f6fcddfc09e519
eb040a10e0fd3b1a
f3ebffd1322015e6
0f32e824ea2cfa01
15e80e0b2417bffe
ea17d019d73234fc
1bfc330d1136f2de
2825d806dff61337
084702fff6e2ce25
fa35f1efff240000
41c336dc07f9edea
fe33e2fac4f01902
efd3f9e4edfc01ac
3f3af424d9d81e0c
0807121a00032ef4
fce41e17e4f7b92e
f8f6fcddfc09e519
08051cfff7f735e5
d4cf3ddeff1fe9e4
e305ccfced2ff9ea
f3ec04cbe62d00d6
091ce621e722f40b
00d8c91ffdf6f208
a41e0401f3034820
e82006f33dfdd5dd
02fdfd2de9e8f134
0406e7fe4028dfed
e614d0bfdf030616
ece411da16e7fefa
ec13001bf1ecccf0
f7df3ddb48d20fec
0553ba260af21929
f8f213041211d1eb
08051cfff7f735e5
d4cf3ddeff1fe9e4
e305ccfced2ff9ea
f3ec04cbe62d00d6
22171b26c308f134
e7de0de30d0fc7dd
0e34d209e6cd2d17
0cf217002bddfee8
321e090615dde111
18e7cbd5400cf6ea
e942fb2fdb02051d
0fb42aedf7deda1e
f0fdfd1de0dfecfc
e9151715263ae8d0
fdf0d6011456ef1e
1e12152d20fcd70d
fe06f209ee333d0f
14fd2f0e2003f1e5
d835fb0efa02dafe
f4f63ecced2ad810
22171b26c308f134
e7de0de30d0fc7dd
0e34d209e6cd2d17
0cf217002bddfee8
e30c0c10c1e11114
03b50ddd1ae2f6d4
0e0dbef61705083c
17cc0fc858c9dbd1
edebe82aceec4af0
d01215f53302c2e4
0e46201cf1f1e8fa
f3e503e11d150fd9
e809d81f15dae2f1
0bf811111cdb16d0
2627bdf5ede93de5
0703eb18d4e20a26
d8dcf90bfff01032
1ce312151223ecf3
f82cf41df40c200c
dde112f716fe1306
e30c0c10c1e11114
03b50ddd1ae2f6d4
0e0dbef61705083c
17cc0fc858c9dbd1
e20b0438dbf70bf5
e9f606e91df10001
fc080116e9e8dff7
0eef0d0b3a1ee70b
131ad52fdd1b0801
240542f2404afdda
162a15f1b1dbde16
ecfef3e6c2f9d0c9
102807e5ef171218
07052006f5bc0511
e639d60015422a00
fee717e10339cdd6
191fc00aecce140d
fdf9f30f07aef2dd
d719f319c5e4fe08
ffd50dddfd08cfbd
e20b0438dbf70bf5
e9f606e91df10001
fc080116e9e8dff7
0eef0d0b3a1ee70b
2048ef01fd01f13c
21d6270ef10cf824
0111db3fda0e041d
f4fa07ff3dcfe608
060ad3e10dcb20ea
f2eb1717f9e6f4e2
b4401141e8d60558
f5e3dfe1250f0fee
e2dec7f5eb091b15
0e0ae7fe3600e0e1
e5f0b201e6f31f21
f6f208ed2dfdcfc7
fa1e1228b7f424c3
e9cb0706f206e9e8
031ced2f0b0af4e2
d0f60de10cf21deb
2048ef01fd01f13c
21d6270ef10cf824
0111db3fda0e041d
f4fa07ff3dcfe608
f4f43502db13102b
d9f6e1080ffde9d0
0ff0e2f7c5dd13ec
f9f718dffcfafcfc
f5eed129d6ae3017
f707e8de1af81b0d
fcf3ebe60af9e0ff
03cb30030cf4def0
f14dd719f6431736
d8d80cdf23041bf9
c303d005e1ef1e0c
e8d1eefae5261df3
eb51cd2bf30f15e3
1cfe03de4a1fe7da
1539dc13c5133635
1eee140ddadce2f7
f4f43502db13102b
d9f6e1080ffde9d0
0ff0e2f7c5dd13ec
f9f718dffcfafcfc
0014aa10cc1f2616
f8bd12eaf6f20919
e4151cf21af53418
f104f404de0802a4
0b1be128baddfdff
f1fb0725ece8dc18
08f4121ccadef7ff
ee1000d52ae2bae3
e13cf7e2e7bdfc15
efee0ddb1c1e11be
083ff80ef6e51817
0a02ead0220bceee
d913e014f12b252c
f2e94d0201e8df10
e82eed20dffcdbfb
0c0125ff3bde2c0a
0014aa10cc1f2616
f8bd12eaf6f20919
e4151cf21af53418
f104f404de0802a4
eb63dc080224e91b
fdd728043cf4a5f2
15021c04c7f80950
e1c108f00500efe4
dcfe0a34d1ff2beb
0e06f31eea0be709
e2e7fb07f6fffa17
e238fc17290ee8fd
1fffdf3bd6e7033d
ffb13d141300e2d0
20f9e93d021012cd
04e807f8322334fa
ea280bfb032f090a
16d32e100811f3fb
e51bd02a13e80a1a
00f410c62b05fdfa
eb63dc080224e91b
fdd728043cf4a5f2
15021c04c7f80950
e1c108f00500efe4
f41e0d2800341e3a
eae006071914fbdf
e80012eef30b0e0d
36ef13e108ca1be6
3cd9c7fe090df819
1a024ae143f2ddfc
010ac217d4e51b12
15d02bc622500314
f9411dfc06e41a05
e31903e52cdeeddb
04faec3ffcfe2c1d
109f15040122ea24
16e305edd72507e3
02b7fe2c141808dc
fa18f03cd5f1082c
fdda0314050ee5f4
f41e0d2800341e3a
eae006071914fbdf
e80012eef30b0e0d
36ef13e108ca1be6
062cf82be3ea371f
30f003085307f110
201fdfd91020fb0b
3fedf8ec2be5e00b
00e617ea06042608
d30326ee2004d419
2539020de509151a
e6cebc0d1113f2d7
01dfe9f8d7f8e416
23fc2adc0129e5e9
da15eaf70df9f727
eac831dc2806ec08
0224f2350a202307
30e238ea0a071e01
ecfeaf1ffdff301e
ccdef5d834093fb1
062cf82be3ea371f
30f003085307f110
201fdfd91020fb0b
3fedf8ec2be5e00b
17f3ee33d6f820ed
fb00f1dd2efcc2eb
e527c120d917e626
0c16eeffff15e3d4
0422deecc7edf31c
cbc2203b20d5e8dd
ab0ad70de3e41cee
36bb3dfa1f21d5e6
d0f421040541121d
e2cfd70d141ff1ef
0d09f346f9c8f507
d3e336fa31e2ed08
082510010425e711
ebed15fff3fd0601
15eef21efdee161c
19d71cc60115fcf6
17f3ee33d6f820ed
fb00f1dd2efcc2eb
e527c120d917e626
0c16eeffff15e3d4
ce001f0401d304f9
05c94a0a04ecf5eb
0c3d0131c2122c13
35121602ff0119ef
0bde063bc10adae2
2fe31fe5060a2b08
e62fc311e1f22716
f5f611e2f4f0d201
1a38cb30ee1f1151
00d51ffa240fd6bc
00362300dfd105e5
f30d32eb3c0eede9
26f108e1eb1c2ffe
f2eb2b0016030f01
162c110e21d81922
fb06e41018dbdbd0
ce001f0401d304f9
05c94a0a04ecf5eb
0c3d0131c2122c13
35121602ff0119ef
e04823ecc3ede40c
450304b121f228dc
f821fe12e415021a
f604f7f9e8caf0e0
130cfbfc0cd812e8
f7def90a02f004eb
11ed0030ffe90606
03c9dac41d0ebabf
fb40bf0bc30927fd
fbd72deef8d6f9fa
f70bbaea02dc0419
faf428f45207e416
451cf8f513f62225
09130aee45f5fd07
db0bd72df8d80404
f7f936211a07c9d7
e04823ecc3ede40c
450304b121f228dc
f821fe12e415021a
f604f7f9e8caf0e0
f1291514c423130b
e0bbdb1e34e9f9d7
b8dfe9f0df00def8
20df21e3030fe8c6
3441be20eeedecff
4ad300ef26fce7d8
07fe06f00aff1e11
01f4d6dff7170701
111aefdbeb023419
04f90b0bff1eeafa
2617180bec05eff7
07cd2cdf1514d7f3
eed7ce49eb0536f8
e2ec44f43503db14
12decefd1803fc39
ffcb17bb24fa0ddc
f1291514c423130b
e0bbdb1e34e9f9d7
b8dfe9f0df00def8
20df21e3030fe8c6
013ee92ce8042212
c1f333fd28fbf5d3
00010231ef1814f1
1cbe1dd3fe242101
eff2cf2ef0e9f802
0cdbeef70af3dde4
a410fe08fcec4318
0e0ef40cf4c61ae3
200c0216d518291d
f4291f092e3ff718
e12fda0000ec3b14
cddcffe31ff5f029
3523ead9b0120025
2befdf1a25190f07
042fca10ee110541
08f11adfee0f00d1
013ee92ce8042212
c1f333fd28fbf5d3
00010231ef1814f1
1cbe1dd3fe242101
f9e7c50fdfe10433
eefde30a0607e1db
f73ddde512ef3909
eb0f16fe240c1a0e
fd2ecf31ebf8060a
efeaf70d1912e0e1
011ef323d3d93a05
03fb29f90f0f0b00
d61ee404153249e7
3af504023dff2ce0
ae041d13020efd24
17f730dd200fe9c1
122de613dc0af032
e304e2ede0f8ed10
1c34234cc20601fe
c0c6400b21d4f30a
f9e7c50fdfe10433
eefde30a0607e1db
f73ddde512ef3909
eb0f16fe240c1a0e
3504d226d80ffa47
f5151c240d10b8e2
1930e312dbff0309
1ee6eae701cfef1a
1efa1636f700f406
14cf0dd8fbfec70e
1115171cb4051c08
edfe23ef1a2112ef
033eda23f5162f2c
27f802ed29e6f8ff
f80c0c2024f52b2c
effbd30523263abf
da06d914c8f1ffff
1be650eddd1fe22c
f326dad4c6e5ff16
1cc81f2b08e9f9e7
3504d226d80ffa47
f5151c240d10b8e2
1930e312dbff0309
1ee6eae701cfef1a
0305da33ec021414
fdb9dff22a1ef71a
28e8f904b9f5a9f0
d5edfbba00f2b7f4
0f28f5f0ecf71b2b
1c0816d6f40ccff4
0928161e01f11020
01da13e90b0305fe
f047c2ecc8e91f0e
0f1bf6df4729d8ee
b315ffe1ff06e224
2fe4fe0032fafc05
1509d3f5e20c104a
eae234f5f1120015
ec04cc0c14162302
eef013fb08b9eec5
0305da33ec021414
fdb9dff22a1ef71a
28e8f904b9f5a9f0
d5edfbba00f2b7f4
fa0bd00dba13fb0e
f8e916d733e4d2ea
e820e108e5e80b3b
2ae918091a1cdedd
c6170a102ced1825
f99be9ce5127e805
01e0d708e9f61a1a
d8f342f310e2cfe9
372109fdd9dbed18
ec03f4c6e9ff0de2
3e1cd802011ded2b
0d0104dc4727e820
c837f9d7cd26fb05
fdefd8f0d8dff202
0211d110f4f30ffd
1a051507e6fff714
fa0bd00dba13fb0e
f8e916d733e4d2ea
e820e108e5e80b3b
2ae918091a1cdedd
060cf7f8f9241021
d5fcf6ec1c26ebf5
fc1fc7fbc703061d
da0909f3ff0e2bcf
0d08e864d4382afb
4ce910be10fd0b31
0819fbe9e2e01003
efb225ff0303f3ed
343929f6010716f8
34e5fc023208e9d0
1f2cdbf6f3e10639
ef0302010a03fcdc
d522f4e22cd82622
1cf524f819d5fa0f
0023ed14c5e62c03
312c32b526eff4f4
060cf7f8f9241021
d5fcf6ec1c26ebf5
fc1fc7fbc703061d
da0909f3ff0e2bcf
ecdfdc0fea2cf622
2cd6131f1d40cbfe
ec19170ee4d1fdfd
e5d84dda001ad9b3
e4fcf3d6e5fe5601
01eb19c8219d1706
052ff410fb2f01e2
23eb221108eff607
f40604fcd11a2c09
eff008d225f501bd
27f6e501dbeefb2b
07d10aeef2080af5
fd291711d8e32031
efdd1cadec08cb11
290ef60eddd7d118
06e30708161c02fd
ecdfdc0fea2cf622
2cd6131f1d40cbfe
ec19170ee4d1fdfd
e5d84dda001ad9b3
0610eaedf41ff7d6
27210ce41efdfacd
eb3b1bfd0de01a24
150035291301fcf4
d2140e10ecfa1e0c
f68cebd8ee12f807
f1fd003507052e12
e6e7e4ec37e7eadd
05f0d5f8cdd329f7
fbc331f81121e4c6
07fcd524e516fc11
ebe936f1dff8fe01
19f3ff072004e8fd
cabd45c144f4dfe5
d7120d209d08ff10
04020e1f270bf7db
0610eaedf41ff7d6
27210ce41efdfacd
eb3b1bfd0de01a24
150035291301fcf4
1dfdd430f8f21ef6
0b162a1ce9cefbe2
e860fb37d10f061f
1be335ff2b10fbf6
153a0d3ae7e11ff7
f4c6f32a27f015fd
eb03f703d5071120
fa07f1ec5a17b2df
3812eb1a1ae90a09
09e624dfe80fd9e6
38eb221307d1081d
2bf10bfbfefedff9
e13219f8d916330b
f7e344cf13cdf40b
eeefd6f3e1eed419
22ea190920062dd5
1dfdd430f8f21ef6
0b162a1ce9cefbe2
e860fb37d10f061f
1be335ff2b10fbf6
