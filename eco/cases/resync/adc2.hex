c01ad9e41deef23d
1ce22a1f183623fd
01edede8260f0940
01141d16f61fed21
db1ae1f1fdd0d630
254d40eefe065d0d
dcff1cd6edf6dcdd
0adfea089f30e5f4
02eaf2ddf1cbeb22
18f7ecf1e92b0e09
fce91de60d09e3fb
0c352e1bff062308
fdd42005f9fcb617
e005d21a0af414ff
c41ef1f0e9ee2a0b
31e912efe7fe1df1
1b1cb3c9e4ecec0a
f911030ce61b1df6
ed98f9ed03f5baf3
68010a3bef33060b
bce723fd14ede91a
1ff0ef010b081b13
c9fce9f352f818fa
0cdf320a10f30bd9
e3eb04e5fde9ffea
09052d0a1250230a
14e6f1defe171a21
13e1f619e4f410e5
f7050aeae50cc922
f6eeee25fd1efedb
14cbff0f0097e606
30e812efe7fe1cf1
1c1bb2cbe4eded0a
f911030ce61c1df5
eb98f9ed03f5b9f5
0518fbeb214520ff
fc17e5e30bb5fd0c
57e8f7fbf0f33413
f4f407e20107f5f9
28ff1f261a1b3af0
d909f7ef05b4db03
1d252940c144f6f6
142ddc103ef9cc1e
1813021d1404e304
ed12efe1f012d9ef
1314022033e632b6
ea0edbf0280d312d
12351a0020e1ed1c
eed82d0d1cc6d409
f50f050cdd0316e0
edff00cf04d2010c
0618fbeb224420fe
fc17e5e409b5fd0c
57e6f7fbf0f33412
f4f406e20107f5f9
f9bc2e19f72b17fd
13f706a12acefbfc
0431f8faffe135d0
e5d8d5f60cdccd07
f8063eeff53013dc
0bf318e328e8dcdb
2f0efe38fd0bfcce
e2e0c1cd1cefff1c
0405df0efc371be8
f6fbfe0113dcf9f6
28fb2c10dfd62906
f3141d1aefe0cff0
431d0b1c05f5e7e2
fd0ee020d602000e
5713ee1d1c07d3fe
da2c01f3d9cad309
f8bc2e18f82b17fc
13f704a129cdfbfc
0531f8fafee134cf
e4d9d5f70cdccd08
d8fd1f2df9f80317
ec2d16d4f80dc23b
02081d2320e32108
dbdde0d41506201e
3c003b152e1616f8
19d5f006cbc0e5fe
24fc01cfd03af41c
f7ff09f7f9d1fdf1
f5d9e80e140148f8
acfdd9e7ea08f817
23f6fbeccf0a08e9
eaf209f20ec7f503
2af11cf9e21407d0
f30f0fa21c0ae801
112d1eecf12d1beb
e2d9f3e01eaff72d
d8fe202df9f80317
ec2d15d4f90dc33c
02081d221fe32107
dadedfd51506201d
022cee31e7f623ff
eaf7fc2c17dbd40f
14e62f091f09f1db
e60005fa01fae730
03240116df0815dd
0d1bfceb05aed1dd
27050afef11136fa
ef0cedf11dddbf15
feec3945d5272cf8
d7ec0cd2e8081ff0
3a0bfb25f62e2212
d91df8d2fbd12f37
292a48dc2efddfcf
2e1406fbfcf12908
050c0af931e84119
b004eee411df030f
032cef31e7f623fe
eaf8fd2c16dbd410
13e62f081f09f1db
e60105fa01fae830
130b0b140fc21a35
f40c09c4e5c50a1f
f916ed1b20ea01f5
da01cdfef305e31c
2adce636f9271700
0ad6ebe00ef9040d
0107ef3fdc2301d8
c0d3fec40ae6dcf0
fae7d9ece31c1b0e
ee12f2efebf0fe29
04f2091eef1d280b
c6e8c822ce0de6fd
1f2a10f4000601ec
e4f8c9e318d7ee20
2ce52cf2f74f30af
0327d33c25ba0911
140a0c140dc21b35
f40c08c3e3c50b1f
f916ed1c20e900f5
da02cdfff306e31d
14382422f52419ba
e43cc1e22cf1dd0b
09f7dc050a2640e4
0be020d81efb1522
f5d9e93030413df3
ae3de3dae72ee620
1a391407fb252802
f4fd04f203d5dd20
3e2710050c112003
0e18c70411e70701
3d02272ae32cf6dd
e8fbe5e5eeda2e18
e4f60f09d913f21f
f7ecd92002f4fae8
19f1dbec04f00a0c
d7ededffcdfff411
15372421f62417ba
e53dc0e32cf0dd0c
09f7dc060b263fe2
0bdf1fd71efb1521
12f61802e73a212b
1d170723e91de127
1c09301efff3d7b2
e2c3ecea28ddcddb
1af702f919f1d813
cfe4ea0cfad93a0c
3fe8ef1a0a36f8cc
04000cde16dece24
f8e809ecd72014a5
ef1313f3ecdffdee
1a210f3905051df1
dd01d8c0f4dde2f5
39ff1cfb1fd41ecc
0323e3dee9cac606
20181423f2071616
020adc030bd0e509
12f51802e83a222a
1d170723e91de227
1c09301dfff3d5b3
e1c4ebea27dcccdc
1d0bf6e4fdf403f8
ef18cbd6eef4fc10
5c1817fd014ef6d6
f80acd0ae0c7e81f
204cfe33e83af82c
0521d10c0bea041c
ddfe1cec02ee0eea
f6d9fbedf4c8d20f
1cefcdfbeb012c1d
e3fe01f91e1efbfe
f0c20a15f035f3f0
c701ead80be1e7fd
18fc06fa0f1745d2
040bcedce8ddd867
2d07044301caf0ec
ea0bf2e5e3e700eb
1d0bf5e4fcf403f8
ef18cad7eef4fc10
5c1617fc024ef5d6
f90ace0bdfc8e91f
2afe0fdf240f17ff
f7e8f7b70d0cf405
1b01022507ff18ba
1e1df62cf6c20c09
35371f2ed54f130c
c62405e7f5ef10ea
06e73312131c1cdd
3737fbd700d5e707
34103521f819200b
fffcf1d9eeecfc05
1905151a1f28f8ae
0ef7c4f9fefc2b0a
fbcef1f7de0108eb
cfeb1b0108fcdf3b
5f040ad3e00f1615
e9e4e9ffdd06c016
2afd0ede240f17ff
f7e8f6b80e0cf405
1b00032507ff16ba
1f1df72cf5c20c08
1ecc25130b29fada
0bfde3faf41a08e0
51fcdf0f072e27cd
f0d52714f4e6fb23
12f33300141ffef7
f005d8d5ddddeb1a
11d62700023319d6
ed1931e42fe90316
ddfe1e191c052cdb
1bffe0e7f5dcde0c
0cf753ea1be529f5
cfe8db01ebebfd22
0c21f51fd83b45f4
f2f0ef1ef5f10a26
1eee0917f529dd38
a5fd06c4372d0ef4
1dcc25120c29fada
0bfde3faf41a07e0
50fadf10082e26cc
efd62713f3e7fb24
10f0dd3beefd31c1
110aebdf0a0edcf3
0df81b0813ed0be7
ac22e0f3c1d0221e
f61411ffe72aecff
dbe3d9e4ffc7eaf7
37100df5ed0e1bf0
d70ff1f7e2b4dc01
2ad029e00539e3f6
f9f6202a2023092a
1117191204f00ae7
050edfda0ddb05e4
1fefecc9022911d1
f9ebdbc6c8da141d
311607030c05420b
2427c9c00effe02f
10f0de3ceefd30c0
110aeae00b0edcf4
0df81b0712ed0ae7
ac24e0f4c0d1221d
08160f1bc91926ff
f71cfff60de4f507
102711e8ee07e703
b32fcfcaeff1f00e
25010be1cc20fa14
0b051c0d0ebcfd1a
0aed1dfb101929db
33e7dd22c5dc0e11
e3093b2722ee0291
d936dcdce7ffd5e1
37eddbfc28090fdb
f5dae6cffbf2e8fe
3def131af5f612d8
cf26fae019ca1e31
15110cf73d01f6f5
e800dee4fbdaccf7
0816101ac91a26ff
f71dfef60ce4f507
112710e8ee07e703
b430cecbeff1f00e
49fe2c04312ffdf7
fb0f06e00ce2d50c
00020e0bffe61fe8
f62150cdf2b91615
2700e51d0ef52a09
d9c0fdf132f01031
e42321021cec3be5
db16bb19faf41dfe
16f754ff113909fe
df1ae0e818fce510
fbfaf9f112f1f4f7
c707f30a31e9ffe1
26dc2b13021d1cb0
e234d300c7ea1326
cff8200d084cffea
ebe401f2f5f6e618
49fc2c04322efdf7
fb0f06e00ce2d60c
00020e0bfee61ee7
f6214fccf0ba1614
ffde121120fa29f1
dfdcf90825e0d110
2eddde36f1292103
ac0ec2c1dac4fe29
0ef0e42bd25309fb
eaf0091ae927f305
ecd713241c21e004
ebf8d30a08da1318
fcf612d2f233f2fa
e8d8fce10a0ec107
f7f567133afb1acb
050fe8f2f00df22b
170621f5d71c000c
f215f413c8e2391b
23f9f5061afeefd1
d505df0c03fed61c
ffde121120fa29f1
dedcf90824dfd111
2ddcdf37f2292103
ad0fc1c2d9c5fe29
37f231d5f22208da
fae80ee909eb1c3a
f8ed0c1133d7f81a
031cedfee3df14f7
16f04b04012ef8ee
eafb07010004c53d
2f152d02d832cecf
e0150b11d6fe0611
43c61fdffd3e5010
b90ecdfdfd12e518
2af9090c19fff30c
d9fdf1fcffebd02a
e2f4045d17313124
2b02ebfef7052521
f503ed21fa170ef2
f9eee4dafbd6e631
37f130d4f32207da
fae80de808eb1e39
f8ed0c1032d6f81a
031cedfee3df14f7
27e5fb16172119d3
c3d2fd0fd81607f4
0fc837e30e17080c
04110bebec0dbbf1
f6ed31411402deec
e41a12e0bdb7000e
0ff9f6de080efefd
042df8f53a161313
0af60dc9f81bf7ba
eb03ecbf03c5ff09
31e53131042419e8
d0f7f2e622df1714
ec0832331ffb18d3
bce7ce09e701d102
d51815deee14f1df
dc06eb2701ccdb2b
26e4fc16182118d3
c3d4fd0fd81707f4
0ec837e20f17080c
04110bebec0ebbf2
01042334f10c0ffd
f9d6f012e00e293a
31eaf3f311382529
e631df0de8dd0825
45ce1a092345fccf
0a4cc90efd11eb1e
0e11ea08c2e521e8
fa28da0704d2da3a
20f92bd71ffefaea
eb10e8eaeeef2d10
3e050d1a4b0f43bc
03fae90af6bcf7f5
170a081ac616da02
160609ddfcf9fa03
030f0215260bfe26
e7ead2e306fbe027
01042434f10c0ffd
f9d7f012e00f2a39
31e9f2f412382528
e631df0ee7dd0825
3f111a2a1207eb00
eeffd0ed000f10f5
2007d92ff12e1ed6
00ffdd0de6fe073b
0ad50810af360fe1
011412defadaef15
f9ed201de92735f4
c3fff5fd0a12e409
08393dd31d370bef
fb09dd3aed00f802
36ddf22309000e00
be06f9dae8043622
02e069fb5d26fbbc
fb06ff0a00e322fa
fbdb0c08171110e6
1125f52adaf8d511
3f101b2a1207eb01
eeffd0ee000f10f5
2006da30f22e1dd6
00ffdd0ee6ff083b
2e0a31e3281dfe08
c603d0fcfb0a2a41
eff71fe12a434adf
db12ffe2e200bd0d
ff00151eea1501ee
e60506f8f70b0a05
4414273eeb2f3bf8
dc12d2fc1002f023
0ff21c301216e101
f90f100bc7080d1b
05aa31fc305df6dc
f00be4d7ec0a1e17
4a02f4e1f2f1e101
111af8f21ed0fc09
dbf313d9e5f71000
1def0b0ae1e4f13e
2e0931e2281cfe08
c604cffdfb0a2b40
eff71fe12c4249de
db12ffe2e201bd0e
14eb08d657450eee
e149e8fef5dcf61a
2803071329f30ad0
e6f8e30d0ee1e215
e51336f50523e806
c21e060ef4f10d10
e206de390e391cc1
d6f7cffc06f51221
2ad81ff2f2e8dbf2
172a1d08071506f1
f4e82f1af40419d3
b5170a030bf7e6ee
293a2f25e2ff0d1d
fe18d5d30af81c46
fb0435ed41143807
010df2fbcfd41131
13ea07d559440ded
e249e8fff4dcf71b
2803071329f209d0
e6f9e30e0de1e316
04c6f50d0fd70fed
cef108f1e6eed5d2
2ef0310dcf05e3c2
33fdf91be9d7e90d
fcf920ff1910fdd9
f3fafe05dad62a00
35dd40e3e318d6f3
e712d60dee01fd11
04fa23e21de9d811
092fc615d5fcbf1e
0b00291aed001af5
dd210be8dcd50617
29f7f5161212eb03
fafe0feb0cb9ce11
2af6e607334b0ebc
f8efaed911120255
03c6f50d0ed70eed
cef207f1e6eed4d3
2eef310ccf06e2c2
33fcfa1be8d8e90e
14eb060e1eff3402
f20cae25daf00b0a
29ec07d2e61012ca
cbf8d923261601f3
19d6230f0902150a
e6fb01d50ec2f504
080af00feed7ebed
e5c51603d4f6121a
f2e7602829190acc
05120016f2fce9df
10ceff32103627b5
08ffff1b02da0854
05fa2e160c41e713
f70ceafd0af01127
33c725e02f13f2c7
0518ffd7bf0212f5
14ea060d1efe3401
f20cae27d9f00b0a
29eb06d2e61111ca
cbf9da24271501f3
26deea241cfceee4
0305ea16ce20400c
02d701dcf430fbf7
e00febc6e431d42e
fdb63032f7040b17
f6fef50bd000f210
fb03e700fd06f1e0
eddd0518ee01e71e
1104fbfa121317e3
c726dc07f1a8e722
e8f84909de39ff29
f11ff7f3d1dcf431
16d620f0041aed23
f4f8d7e03ced3618
231b39e03c2115c6
df0bd912ebfbe642
25ddeb251cfcede4
0305eb17ce21410b
01d700dcf530fbf7
e10feac7e531d52e
16fd05dcfe16f4f0
07d0ecf1e1e4eb3b
0ccaf5fffc34f1b0
c2fff520f7e3ee03
25cc0de73c011e02
f9facdc116303224
de042b06f0da0df1
f1dfede7cbdd0516
1a15051723f10ed3
f537ea1df00d0e25
07eb080c0df013dc
c014eef523cb1004
faec260f19093720
e62b1c15f3f142ed
09d63d03473a0df1
051fc31211b6f816
16fc05dcff16f3f0
06d0ebf2e1e5ec3b
0bc9f5fffd34efb1
c200f620f7e3ee03
ddf20be911bbdde4
0f2104c825e51509
060d34ec2e14ecfb
fddbe8fbe9ccdf0e
eff7ebe5033314d5
f924f807a5f21534
15f7ec18f0f21205
0924ed4802dce833
1ade380ef20114fd
c81af4e3cafcff0e
51e50c34d52b14f8
d713ea07ef0d0d36
322e21e90e0cf6d5
0a25b915d2cb0f22
f9ec27350218eb09
dd25ec25d907eef8
ddf30be910bbdce4
0f2003c824e41609
060d33eb2e13ecfc
fcdbe7fce8cddf0e
1dec1d06f350f6c6
fe0ef4f000ec1e19
08ef0622fe12efc7
e9f3f50ef03602f3
400b0b0a35fae3ee
11fb00d1edeed315
19e74013ff3905fc
00d2f328f2f71f08
1dfeecf70e123409
1df1fe11f1d7f22c
0ec9291a120310df
d329d113fef6f801
10e541d838e3f2ea
cd3fbd1633fd25f6
e7d4f0373621fb07
0e20ff46cafff054
1ceb1d05f451f5c7
fe0ef4f0ffec1f18
08ef0722fe12eec7
e8f4f60ef13601f3
1fec44ff33f905e5
073bcfcff9b0ce12
0efe201ef1fc0b04
d5ebc9f103efe71b
07e7e9f22a132204
0306e1f9d8c3f023
30eafacf21efffd0
eb0ef7fd20111913
d3fde2b2f20303d6
0c0bd515f5f72416
50f03206281912fb
0806f422f901fc2a
f8c03809154b0deb
0d14f2e4cd2f44ea
1e09d5e717ffdfe1
dd16f0d603f03118
1fec44fe33f804e5
083bced0f8b0cf13
0efe211df1fd0b04
d5ecc9f303efe81c
22ef040d0b09daf0
d321fe330ddb19f4
13f53ef0222208f7
ed34141e1bf7f334
28f023191fdc361b
baeff60cf3ca2012
25fd2afe202bea00
f3efec18fe2e1816
04eae0fc2149daf0
12f8d5f7dcf2e205
01df0b1f2aef5ded
ff19e5eb1ee5ff32
de05f4e3250610ca
e72dc235f5f40905
fae40c1118ece7d9
311cbec8e1fe3443
22ee040d0b09daf1
d321ff330cdb19f3
13f53dee232107f7
ee34141d1bf6f434
f507401be8ffd1d9
b62c01d1ebd8f62c
fbd3e0f71131d3e1
1411f1f4e7de1e21
25d925f32d32fff2
f0f9d20b0b0e0c29
db0311da0e25fdea
1e10072e010ccf0e
18e8201e2c29c523
fb30100706defa22
fff7251e0803fd0c
d224e002fa21e101
f70e2ce12a9825cd
de1ac8060df7e924
2811e6ea343beee5
e716e118c80401f7
f507401ae800d1da
b72d00d1ebd9f62c
fad3e0f81231d2e2
1511f1f5e6df1f20
04f866000126f5f1
0619c9def8c60731
021004dadce9e108
da16f8fee2f71513
eaf6070918091fcb
203b0aede3e41e2c
551dedfc1fe91513
f8fff715e4c4ef45
26134dfd3c202600
fd1af910c7171307
03ef1cf12520fdf7
d141e0120fc93b01
fad006de1a2f0d00
d51bedf0f311fc07
11effdf105dee1c4
2e1afcf70f4af513
04f866fe0226f5f1
0618c8dff6c60831
021003dadceae109
da16f8fee2f71512
e5e0f0d816e7ce0d
faeb03e9d5d42421
fbbdd9f2401cf8fa
d01613f4e6c0e817
0c0c4df20bf2e1eb
d9311afdf71a152a
ebd064ea242411db
07f5d00720120428
f4fe292711fa22c8
fae2f91302e91306
ec05f5e722ef20ef
f438e80de705e627
14d62c0e1beaefd8
11f6f6fff9bf2301
47f747ebf123e0fe
c637f008ecfce2e4
e5e1efd816e7ce0e
f9eb02e9d4d52520
fabdd9f3411bf8fa
d11712f3e4c1e817
fece0f07f31addfb
d724d51ac3030233
00f2f7084a191bfb
1006f7fbc1e40b34
32db33d51646d1f2
1ccb062b2efefe05
1fc4edea201603df
e71ce12007262943
f1ea000bff0ff4d5
ea10c311f603f623
edde24fe41d60e15
f91de1e7db091141
2a24e6ddebe6f206
de2b05f0e71909f9
ddf13b210434fe23
f3ffd0f607c5e10d
fdce0f07f41bddfc
d825d61bc3040333
00f2f7094a171bfb
1005f7fbc0e50c34
15e22f11d91fffdc
dcf5ece2e2f70b13
1413feec06fee4e9
ec1ff9c5e2200711
1be11d184714ebdc
d61dcd05e1fa141e
02b0efd609e9e700
0b2322ffd0f4ec21
e6fc34fdfe171001
0d07ea02480b0425
f21448b93704ee1b
06141fefcbbce73f
11fbe5eafe1ce7fd
071be122cdfed3ec
e3e20cc004fff0c7
c71aaf04dffd3107
14e12f10da20fedc
dbf5ebe3e2f70b13
1413feed05fde4ea
ec20f8c6e2210711
0de6f41a0321d332
f310ea1dc813171f
060912fa271b2fdb
e4d2f91bdfeadc2d
1ceb03f40cdaf8fb
f820ee12cb140630
f40301de360f08e5
eb19f6072f02df08
f8ca2acd5e25e200
dcfbe32116001725
dccd0519150ee2dc
ed0fddf002c5f206
13f6021af9ea20e9
075717230616eb17
e2e4431a0e26bdf8
e70bae01f0fd5b18
0de6f51b0421d433
f310ea1ec914171e
060912fa271a2eda
e3d2f91bdeeadd2d
19d8e3d31f0efdf9
10ccf10addfafd24
110b16f40907c709
c21ac81df1161cdc
f20a172c070efefc
304fc702f6eb0a24
eaf23a393b1616c1
01230605b2f0f5de
fa141fd1d205fcbc
f209e80e08150122
25d8fdf71401ffc3
f23ff53ee9fb0005
ebebe8ee2104f1e2
e91adc12bbd5e501
f4bd10f9fb03f1d0
c7f6f2e10d0948f2
18d7e2d41f0efcf9
0fccf10adcfafe24
120a16f30907c70a
c31bc81ef2161cdb
04031f0d2d0703e7
1801e327ffff4806
22dcf2d95012eee0
e602c801f92cf218
d5d6351a2cf6d8ef
0e3310f018f41f15
02dfdf41090e08ec
fa05f30f2aeb0712
1412fdee2ff118a9
1916ceeafbd6ff17
35e80feb12eb0ae9
1516d10db8d11aed
f41f24c936191f1d
eb0dfd3f0f1f2409
09e313eef118de03
c35ef912dffaf227
04031f0c2d0603e7
1800e328ffff4805
22dcf1d95010ede0
e603c802f92cf219
efb42fee1a100ec0
fa40ee0703fd0b28
f516ed241c1fa9c9
ee09d929c7ffee0c
f6070d1818db0110
0818e40eaf022016
3cd223ccfbfae512
f1fb1c0cf50a182a
e81b28f22a13afb3
da1de0e2f0fff516
0fdd26d20122ba00
fcef23f4f2f0fc00
f4eb12f6dd211bd0
0021cff7f4f8c8ff
f6ec15e521e41704
f02f0729e9fcfaca
eeb52fed1a100dbf
fb40ee0703fd0c27
f516ee241d1ea8cb
ee09da2ac700ee0d
01e621020cddcec1
1931f13408e3302c
3ac4120c41fe21f2
0b36e9e9f5151d00
04d700d90d02e9e7
08f3f30be5ed2712
e6fb18ec1ff5f603
0825ef05d80524f8
03d515ea4700e419
a10de80af6cbe611
111d24fe4eb23bf3
01e50c0bdfc6e047
e9f41108d404bedc
1f12e21aeefa1bfa
fd05f8d8e201fbe6
e72be3f6fecfe5fa
01e621010bdccdc2
1a31f23408e3302b
39c3120b40fd21f1
0c36e8eaf5151dff
0a05410cf9d30815
f232e7fe15eb0936
07defbdb171dfae7
cc0fed2f202c2511
0cc924eb22fee7e9
09eddc05cff7f314
0a04420bf9d40815
f332e7fe15eb0a36
07defadb181dfae7
cd10ee2f202c2510
fccf40bce80cec01
ef1af716e61fe0f9
05db27f817370dd7
321ffb01c8fe20eb
381d04d30802c011
212ef700e51e0224
0a13fef525e32d0e
fe08fbdcbecf491a
0fea0beb141bf3c3
1f26e72de1090e05
b1fe111a1a00cfea
0011ede9e8fc0f02
31ecf73afe001601
f01aff341d1a0433
2afd07e9f00fd9e3
e93ac535c802fc33
fbcf3fbbe90dec01
f01bf816e620e0fa
04db27f718360dd7
321efb01c8ff20ea
f1bf15b8fff9f102
2d28e22ef2e3f001
ebe315123600d9c5
240cdb21caed09f1
f905f3041c27edd0
eff0c80decf8ddfb
f5d4e1fa06c418dd
0e40de14bef40a41
21ef272f00f9f017
1542240be70330d7
11ec0dd130fcd100
e5e2ec21d92a2e32
10da1436e500e6e5
c310fa0d1bff02fa
d90608051513f7da
c2eee334f0e90817
efc013b8fef9f103
2e27e22ff2e3f001
ebe4151236ffd8c5
240bdc22caee08f0
ebcf2dd7e4f0fff4
150dee2ce71bdb0f
18e4150b11e5d2df
07f5f227cdff2152
e0f50acb4f3c1517
0721f107bbf00cf4
0de918d113f7e3e0
021c05bde8103c23
e4dff8e218031e04
1327d2f3b0130e52
17f52604fc0ad2d4
abedf12b001ac9e3
fde20311be0dcdf5
fc12041cfae201fb
fde718f10b09d318
ff1909f9e4f922fb
eacf2cd6e4f1fef4
150def2ce81bdb10
18e4150a10e5d1e0
07f4f328cd002251
eebc16fc1805eedc
050cf715edc736f3
15e7421cf5f6e4d2
0527c72cda03ea0e
ee2012e5ca21fe02
22df36dc04bbd9f2
e52fcffa1bc12600
0f26efda34f310e4
12033607dbd3f613
e4f7dcbad9db05df
090edd07e0f50e0e
f2e92fcbfcfce8e9
ee3f010e1d191903
edbc16fb1804eedd
060cf716ecc836f2
15e7421bf5f7e3d3
0627c82dda04eb0e
bed11c031a06e0e1
0cfdef1af00e181e
eff8ff0424fe24d3
23f7c15003f3eeec
df20f3da1df6d9f9
f236ed00e226ef50
141932f81000da0a
f438d91af6fc44e9
09ed002429090103
e25517fef3fde200
efd704eff102befa
f81800211d0917f8
25e5dfda4505f6d8
d6e5fefdebe9f60e
06db30e8520dfa31
141fe907091c3a50
bdd31c031a05dfe1
0cfdef1bf10e191e
eff8ff0424fd23d2
23f7c25102f3eded
010d0bed01ebfffd
e405e0f00dd9fe0c
dfedd9d72c0cd817
15f4df0ef71258d7
d2bae7cdfb06110e
06f7dc30dfe64b0e
1309032211fdf9db
060edcdbe5ecfcf5
fad91dfbf909d3ff
e316d744ed1ff220
01fcdad915f2e2ea
1c381324e1010c25
23cb2f083df526f9
f544ed02c748f912
01fed8ff1805cbb7
1016ad1ff2eef92d
020d0bec01ebfffd
e405dff10cd9fe0c
dfedd8d82d0bd918
15f4df0ff81258d5
1dd22ff32cfdfd10
f4fa01101318fabe
cdf31bf42deceeea
e526092f120c030e
fddcf0f51ededdff
04d1daebe5dfdb17
e8df14cb071dfc03
060dda2ef3f32334
12d2351905f4c3e1
ce19d3e7dbf34a4c
06e0fae42beacfe0
1835eef2d304f7d9
c50eeb0f18e1e4f7
dd18fa2617e81222
dddefabd28f03ede
16062325e0ef38fa
1cd22ef22cfcfd10
f4fa01101418f9bf
cdf41bf32cebeeea
e626092f120b030e
10ca0ce8020222f5
0ae0fc17e3ed1318
f3f201dbe9fad9eb
38ffe8e9a60224df
fbe1ead726dbe014
0615e926c2dc3831
f9cc1c142017f8ee
e91b4116212afb1b
e3f52a090c45ecf5
0702fcb5bae12415
f6fa1bd820efd00f
df27f1171c1ceaf2
29ec13e5ecdfd0fd
ff08e90cf3180a1d
e1c429a013ed0cc0
0511f616df23fefa
0eca0ce8020221f5
09e0fd17e3ee1418
f2f200dbe9fad8ec
38fee8e9a60423df
f728f1a517f8edcd
0525f302d601f3dc
e7d30cdb0f212518
fadb0b0a110c2432
ffddf6d41a1ee9e1
5f24eee30605382a
13dce109ecbddcf2
e62be10f06132dd6
0fd208ef22d503e8
1a3df30ec2070ae0
f9040ce70e0bf0e8
1225c4f6e4ebe82e
0204f1ebe3fbd71b
0116d706afe700f9
0ee33cec30e2f2de
e7f00923df01421a
f828efa516f7eccd
0525f302d602f2dc
e6d40bdb10202517
f9db0c0a110b2531
fce90cde10ffd6e8
07250b0b02fd32f1
06c01ed50de9e0dd
edf2c2420e0efb06
fcc234012701d0fd
f72412e7ed04dd1b
fb011bd92e0c1cdf
072f2259fa092f4c
c6defdf161fd0524
e0fd362404080ad0
17fc00232318d1e2
24fce1ffd6f8eee6
ee0527ec27fecd0c
40fdd3132c101efa
22e1f2fcfed200dc
0a0f01e8db101923
fce90bde10ffd5e9
08250c0b02fd32f0
05c01dd40de9dfde
edf2c3430f0efc06
ec030ad2030a24f9
0ffbe4f8eaff0912
fbef18d1fa02dd02
1b0d2af4d8191f02
1fd11acef2cdfd32
ed1f062f001433e5
e9b80c1a14f202ce
4cf5f40d06e403e1
191e0320d7fcf9d3
db211f18d53d08ef
e1ebdead0ffcd4db
11fedc07e0f8ed20
0ae1f4030c0cb1ec
1730ff05b0053719
fcc23ede30f7fdef
f4fcc318b9ea1d16
ec0409d1030a24f9
0ffae4f9eaff0a11
faf017d1fa02dd03
1b0d2af3d9191f02
0205f4fe25f801de
14db14eaddd31beb
efcbe608fe0d2fff
2d03f10de2401f13
30d80dff04d5ddff
edf11216e3e921ed
e7cf0a0ef9e5e802
e20ce9f7c10f0f30
d1c5f2d92816ba0f
152a004abe310c10
e1def4d02bfceccd
0302b7252a16f5d5
25d562f9edef0bc6
070e1330eaf61c00
e3fbeede0af4d6fd
0b0cd823fee72805
0305f4ff25f800de
14db14eadcd31aea
eecbe709fe0e2efe
2d02f10ee3401f12
0cde12ba23f7c4f0
540f08051701f1fc
ccc201f33ef0f3f0
02d7fb0fd0075fe5
dbde01f812c9f702
fe09f905dd16e615
13ea35dc180fc7f1
d73fdc0cf7ed0722
24f8021dccdceff1
0317eaf00f1641f5
f7e50af12af1d8fc
160fe533c8f4e91f
0d231ac51eecf2f1
120d3c1df6e2d22e
dbcaeed50713bd1a
fa06fefbeb18e8ec
0bde11ba23f7c4f1
540d08051701f1fc
cbc301f33deff3f0
01d7fc0fd0085ee4
06d721be41f9c30a
270ef6f80b1b1505
fdd7210c34f3f911
0843eb06e8303bff
ffe4ea09211801e9
c217be332d061d01
d6f4f6effadd0be2
36de144306f1fc4b
f504c80cfcf3e201
be1aef14d5140402
eb1fffee3313fe1b
501a0611f4dd3d07
f0d6f2083a1e0fee
1d01d205e61a1f11
05f019be06ddd820
ef220f21fd270512
05d620bd41f7c30b
270df6f80b1a1505
fcd7210b34f2fa11
0943eb06e9303bfe
0ef0fef9f931ebea
c32ad41bd60115e7
e1bc00011408f305
ca1cff2fe531eb00
dff52d0e08efd911
26fed60b0b00f418
affa2f1401e2c6fd
d0f5fa14f01b4c1d
ecefefd82bd628de
1d1bd7facf24ff19
f9fee1db0627fb33
fbd62c3ff41e0d0b
f5adfec01dedc9ee
2f27180810ef3e16
fce7f00122fee004
2aeffd25d9140207
0ef0fef9fa32ebeb
c42cd41bd60215e7
e0bc00011507f305
cb1d002fe631eb01
1ffae5230bf9ecc4
560f1149fc13f100
fd0fef1d141e03df
e829fbe4bae9befb
d5e602cc02e6be1f
f9280313ca300b16
00f0dff91c02e0fa
170ec41c02fa0b23
25fe29dee505c817
15fcdf03fe1553e9
fbf309e105e7ea0d
21031233f9ea0624
d5f21aec2be5bf0d
26140626a9092afb
f3c420e0fad1e604
de220a1f0d20e302
1ff9e6240bf9ebc4
560e1349fd13f101
fd10f01d151e02df
e82afbe4b9eabefd
0602200c1feacae0
5c0414378b1208f2
daff25da1024eaea
0d0ef608e72030fc
0eb3eef014f5c621
ef07a824f5222fed
e1e9ece4d207090e
190318e1ecf11d29
ecd5fbe424d3f002
0805101eed2b2206
04c2fed5f6b8f6e2
11092c06f8f605d7
121bdfadef19f6c6
fb1beb09ed24fb11
e7e52c09f5110007
ec07f1ffd8ee02fb
0602200b1feac9e1
5c0215378c1408f2
da0024d91124e9eb
0d0df708e82130fb
cbcada0710d805f7
fc2ae429dd1ef4ec
2cf915ef10dbdf02
e9fd02382c050bf2
f81003e821060a27
ed33cf4ad01c4af3
ead9f0ea21fa0cf1
3d20f5f4202f14df
0811f3d00bc6f307
f108effaddfa0f28
dad100ea140fcaff
13191c1ff8321531
f8d402fff715c40a
00d5e71ae7bf1f42
a715cdfc410fe0fa
0c14d5f5f61a0603
cacbda080fd804f7
fd2ae529dd1ef4ec
2cf914ef0fdbdf03
e9fd03382c040bf2
d3cee8b62cfff9fa
ee3afff5d00a0907
d2deee0a0805e1fc
002af30af90b1704
dfd0049b18e0d027
01e5b2fed9de3b20
13070dbd15ebf307
061c1c54053007c1
e40fe6ec2107e4cb
1bf2e4420c340ff6
d7e6201f06e401f5
0026f8e914db53f6
e8dae6e40902fff1
edf431eade041af3
f0180318fad511ea
fdfee506e22b0219
d2cfe7b72cfff9fa
ef3afff5d00a0906
d1dfee0a0804e1fd
012af30af90b1704
f51811e908ef000f
e3ffd5262c0956e1
f800e5f91d140c12
07ebd9f2d30e2811
2db7cb0d0ff6f907
f62b282102271be9
dddd35020211d1d7
fe3aee25c1dffd14
f52af1170be511f2
1a07f10ce244f110
04fbd7e11bf4dede
1be9d323ebfdefd4
bf1afde8faf6c3f9
073afd21f43017f6
d7cbddc41eebdcfb
4a38fe34f414250f
f51810e808ef000f
e300d5272c0855e0
f800e5fa1d130c12
06ebd9f3d40f2810
d3b609ed06fcfd1c
eefc2319e607eaf3
d7e0f4e815e1e710
f5fbeedaf0f21903
ff2e0225eddc18f7
32440c1af4020a3e
f0322eb70dccb9fa
45fbe8f92b0716d5
01e4f2ebeccee310
ed0f2536cff141e0
08ca16c15be90909
373c0b36f8092804
f3f308cd0902ebf6
ee0cd909e5fc3828
fff5faed1edf0004
10f524eaf20d1722
d1b709ed06fcfd1c
eefc2318e607eaf4
d6e1f4e814e0e711
f5fbeddbf0f21903
e72a3be305101007
1932f506dffe1ddf
e90d00f83f13d621
36efe614e6e03000
f609ffe009d9f325
061ff4e9e716270f
ebd402c009efe119
fbfb0927fb22e524
2abe0dcd03f010e9
08043ce914153bfb
afead4061ec7fcdf
02080c000af62a00
fcca05d006f9d105
d2f3d830e00b482d
06d3d1fafcba3100
52050421ef1911f3
e82a3be2050f1007
1a31f506dffe1dde
e90d00f84012d722
36eee615e6e13000
1602f3eb08d3c910
11e0ec12f419f80a
cee105ef001e1df7
231417f1d21101e3
270fd717160dce0b
fe09090906021b1f
ece7f20afec6fd09
2dec0b1ff179fef5
12df12d0eb15d813
6414ef10f31f56f7
1dd449c71f03e7e0
2a18f826f43131db
ede9e3cd1630ed1b
003e0f18e40bf1fb
dd0efd0031e405e8
000b06350aee262d
1601f2ec08d3c911
10e0ec13f419f80a
cde205ef011e1df6
241417f0d31200e3
f7fffcebff0aac05
16f5120e0a461923
27eafa1510e2d31e
0b0df904fdeafff0
0a231ee31de2eafb
fd0632fae114ee24
1fb217d400c71805
3242fa21b92b240a
f0f0daef13e6d2e7
1d04f62ebae20ce0
fafa21c70e08eaea
26d80f0d270325c4
dcd112001cdbe5cf
0ff0d90318080e0d
d9e1f7dff4ec044e
49113e2cf1f408f9
f7fffcebff0aac06
16f5120e0b461a23
26e9fb150fe2d31f
0b0df904fdeafef1
f41411fc12e9c245
0346fa352ff206e8
e2dcf6f6fef8faea
e615183f00101ccb
ffdf20d81ad8cfe9
18f119f6c9180bfe
c9ffd61fe0d8f4f1
1b09effe0a062321
cbf910d226e0010b
fe112141c40f0115
c4d2eaed1ee4c230
270549f7c4031022
ef2b2dcf2a30e0f6
fef0e4141a211ff9
f1f0fd0ff4fafe1d
db21eb1b0339ec21
f41511fb11e8c446
0445fb352ef105e8
e2ddf5f6fdf8f9ea
e716193f00101bcb
e8cdf4dfec01d608
eb0bf51706421900
0a0afc180eedadd7
fdef1e2a04171dce
dcd1e5e8f1ead0eb
1b2fda15c80420f6
feeed5cf18f41131
0edd1c18fb14d40f
cb1227e40bdf040e
f006f60bd8240dcc
0a1210c523c9f920
3c30180118fb21dc
f4e315fffd410cb6
0ceaef06d5172210
9fcfe20f06fdd1d6
0100162be9210ee9
e7cef4dfec01d609
eb0cf518074219ff
0a0afd180dedadd8
fdef1e2905171cce
f1c704ef1815d5ef
ea051200e839f50e
ebfa03ec17c613ec
0a02f4f229171c04
e02600fed5eb011c
0121e7181df42804
e6e9ffda1ae9ed24
17f82215d6f80dd0
d6ff02ed1f08b422
fe1621182a0924e9
e5e72cebfbdad6fb
22f2284dee5c4229
21f2d7dc1e492907
3e1b0af60d2a06d9
c00701f15bf008e2
f219fb23dc202502
f0c804ef1914d5f0
ea0612ffe93af50e
ebfb02ec16c613ec
0a02f4f229161c03
f40fd5274017e620
3d08f91a1f3706e4
b5ce20f2d3c4dec6
f3f92433ff2e2aef
e712d4e622efead2
1e06f40fef0a0af5
f3e716dd0d0dfcda
43ee042502f80ad4
27fa16ce08e717f4
32f1faf3fc1a0ffc
eee412e80ce9ca0b
d3d7d2fc0d0f0f0f
dcd4f8fc2bf8fd07
09ec431cfe2909e6
18d9dcd50ff0bf2b
1359141ad8fe1dd8
f40fd5284116e721
3d07f91a203606e4
b4cf20f2d2c5ddc6
f3fa2532002e2aee
0ae62cd0f609c025
101a1a13cf291aef
0becfa1108f30bf2
5416092adf2e1432
0edfbcf203fbdd02
02e6fb45002a3204
c5cbe3db0fd81304
060de80eb50df501
e5ebfc30e7f0e914
f90429fef10cfbfa
10dad5d8feeae320
2b02210f033cdcfc
bf020ced1013c71e
1c2f101932fb27ea
ee3308021b03f409
0bb0b72b041a2b06
0ae62bcff709c026
101a1a13d02a1aef
0aecfb1108f30af2
55140a29e02f1532
ec030ac728e3bb17
ea2d29f8c43520ed
fbfb08da02def1f9
05f51b211f26fccc
eae5ffe51e10b127
14f4d229e7ff1cee
0712ee29fcf8cf09
f82c1d4504df0dd9
e9d9bacfedc4f4fd
23f6fa38e146e4ec
ed242cfef9f5dffe
1504f72d3734fd0e
bee9fa07070cddf6
1e1113ebe8ec02f1
f1e0efe608d4f8ce
3ff10fcae4f6e51a
ec0308c627e2bb18
eb2d29f7c5361fec
fbfb07da01def1fa
05f51c202025fbcc
03df12e9e8d91e50
0ffa0921030e4115
2af1dce52fe401fb
21f143fc085f1af3
c4dbf354fdcec5f8
17f804f2e1070d02
d602f0fb290e1902
0a14ea2dfc08fe1c
0414fae300dced29
fe16e91ff9ea0fca
c5e709c73ed5f2da
fb22f01b15131bcd
0318d8f71d08fa25
28fd1459241634fa
cd0ff6ed0debe2ed
271a021012e62718
02df11e9e7d91f4f
0ff90a21030e4214
2af0dbe62ee301fb
21f043fb0a5f1af2
14cdf4b20faad71a
2c0ded57d4fb12fb
0119e719d1e0e50a
17ef30f7e72b051d
dff4e4ed01efeed8
0203f537db15410b
d9f8f5e80806dcee
38402402c502ccff
c0f00c06b8e0c0f5
1918ec31f3f80beb
1beee4f0fed1ea2b
1cec270af8e011dc
140fe7fc30fee31f
04edfcfcf71016f2
d6fcf8e8f9ed2732
1bf5d3e921330eea
13ccf3b20eaad71b
2c0cef57d4fc12fa
0219e81ad1e1e50b
17ee2ff6e72b051d
d7ca1401dff7df0e
35d2f53407f31119
e5c6ecee1a120b0a
10143412fd162311
c9d203f91919e405
35db2ef6362c1c04
0f19f0eb1ddf0115
462c174dcb1f15d4
e6bcdc073dca08fc
eefe1e0c090409f0
0606f5eadaf0fedc
200806fa061611e4
f042f21e2205e23d
f20c0642251f09ee
030c34e913c1ba01
f3eaf621e8360de2
d6cb1401dff7df0e
35d1f63406f31119
e4c7ecee1b120c0a
11143411fe162310
d4f1170ee4e1eff0
36f72104f6500309
db1dbd11f7ea060f
2510101f1f0225b6
c70fefe353e0feec
d619fe16fcfe00d7
092added194bfb09
0901e820e7061f01
e4b40afd17c9c2fb
38f31a21f00821de
16f6d6c30bdff516
01fa1ee105fb1cfb
1be5ff0decc913eb
331bf441170afacd
f1e000d7fbd5b7e6
26dceb14fe1e10ec
d4f2170ee3e2eff0
36f62103f7500309
dc1ebd13f6ea060f
250f101e1f0224b5
f0e2fbfa1df3f10c
40f61d24d5f508c2
f9ebf003f6d4fb13
1106dc3c6428facd
eaf30b00ec101010
2df63c111c281f11
1219cf11f0ddc9f4
1b1ef6d6d4101b00
e1dac2caf4fbe602
1d0efe17fd031ddb
e1f3f702fbf31cf0
03dcf3fce1490d2e
04f700ce30e21232
1727fe17e30a50f1
2a2ffdf12907d7f8
4eea1c3c0d2a10e8
f0e3fbfa1df3f10c
40f51d23d4f607c2
f9ecf003f5d4fb13
1106de3d6526f9cd
aff514e6e9f4fd09
06f309fa1c1647fb
0efdf1ed4e03ecd5
f5feee25f5261112
13f513e21cfd0818
070e33e0f4f21902
01fdf1dae70de418
0be92dde0d2909e7
17f900e937ceff1f
4b260ff33a26151a
d0f933dd01e0c90c
1607f7f40219dad2
f221c1f4d8fa052d
1f3c2244e0fa44f8
d517dac6f2d7fa39
3deb2012de3afcfc
aff613e6e9f4fd09
06f309fa1d1547fa
0efcf1ed4e01ebd5
f5feef25f5261111
eb2a0c1909ffb2cc
e0e91136fc240abe
edf9d3d0ebd7f43d
21e0f51508f821ff
b1e9f1ece9d5f210
1ef824fa0d2614eb
06bb33ffebb5c1f4
f1290940d922f6f3
f8200ede0ce00820
1a031ae3081de2dd
d7f5b5f00605fbf7
23002d22f6f912d5
f8ff061528eb40e8
16e9170c051c44f2
e9e8e6f2f6fd0de2
290ef418e8e340de
eb2b0c1909feb2ce
dfe91236fd2409bd
edf9d2d1ead7f53d
20dff61608f820fe
05fb15010dd6ca01
2f03edecfc2009a9
d2ece3200304fb2b
4821353f12f703f0
ed1ad5eb0df7fedd
1cf6091de45350e2
abffcbdeeaf72718
02f80421df2b0eef
312707fa1dd3e5f8
f4001154fa0305da
e828ec0ddfe4ddfd
034e1a18e31d1812
d9dc11f0e928ddfb
f313110f291ed2ff
f313eefe1bfcff15
26e0fff71b1d28f3
05fb15000cd6ca02
2f02edecfd2008a9
d2ede4210304fc2b
4820363e12f603f0
f5e11d00f802cd1f
011129f4ff040fee
e6fb07172aebdcee
fdf441190c0ef315
1815150305ecebfb
4014fa11e8eb0ef0
ede60ef0efb3e03f
e5fdff15f1001e16
e11217f517be0af3
49c751102c3a0ed1
b507b99bedfaf90d
17e02033fad605d5
1cf3d8181ee50228
4123061a0c3612e8
f1fc19f7f510e425
0f0319081344fb14
f4e11d00f803ce20
011129f3ff040fed
e6fc081729eadcef
fdf541180c0ef315
