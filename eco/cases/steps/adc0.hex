26d90ede18393505
e528fb0f09071810
e1c90ded09e607ea
d4fb1206eff6033e
db002af8f3e5eae5
04140b2fc50e0608
e9e819f14e1ad4da
0611f61ef9e700fb
56da06f00cfc07f2
23da114ccd1d0e24
421c19054045160d
c5dcf81521fa02f5
d1c51a0f141bf400
24cfee01ede7102e
1c2322102c2911e5
29e0e927ee0bc71e
3e152a0918f31019
be16fa260fccea39
ff073108eb08f5d8
12180327cee4f018
e6ce3c0a1423e3d7
d8e2e9f3cf05d6ef
21e21bcd1aec02eb
f3f2fc0ccdea093a
06e22e190831eaf7
fa4ee828d6eef0fc
060910e8f61ef20e
0c2120f2e8024325
1adfeef517f7f639
e9dffc39e20a123b
de22dcc03d1fe7ed
28dfeb28ee0cc820
3f132b0817f31118
bf19fb260dcbed3a
00073106ec09f3d9
17e5f4f4e406f40a
21e614f5052510e1
d71ad410e1061a2a
44db51076a001211
ff14073106e0ca3f
002a08da3209e7f0
06b3cf07c4c00bfc
e3050adffe14e41a
f938f506f8141c11
0906eeb8030300f1
f80dd100e6fdf109
050619db3a050ced
eaf311262cef192a
04dcd4d126221c0f
2d25fe0cfd11313c
2ccbfb261c09f3f1
16e4f4f4e407f40a
20e514f506250fe0
d81bd511e2071c29
43d852046afd1211
21eaf6fbb900f7e2
15141bb45110f9e9
cc040d2511f5f503
e9e327f81affdef9
c91aef2bed08b715
f81c06f42009e5de
ff0f1f1bf00d230d
f1d3fe1d3423cf00
2e3e1b160be2ee3e
1eedf0f81d1ed703
efe4c233e60ff441
f2e604e1eb080bfd
e9191219060fd530
1cd6221025f1f0d0
fafeb32cd1c429f5
2a38210917200609
20e9f6fbb902f6e3
161318b3510ef8ea
cc050e2511f5f503
e8e426f71afeddfa
e6e9cfe9fe080942
0cc3fbf726152ef7
bb00fc3c1f060149
eab90eec1f0436f7
f8fd1e0adfd71d0e
1d14e6d7fe0cc4f6
0e06f146f9e72806
0bf637f752f7ebf8
df10c412bd1222ed
f9c217da00090ede
f3e30b0ad3c0eed1
df2423b512ede4fe
d5fbefe91cfaf915
fbee0c0b11000ae4
1d0c0d20d4e80e19
fbfeee0355f806e1
e6eaceebfe080b42
0ac3faf727142df6
bc03ff3c1f050449
e8ba0eeb1f0336f5
f8f303bcdd01f91c
54fff10b45fcf6de
0af5cd39de1a0b29
2bd93ceb0e01110b
1109091c01021702
e3fa2eee2d2ff7eb
ea2e1e22ed0f360e
030a03e15af0ddf4
25fbf7c9f4f50937
e002d7bc2b2bf0f1
e9fe0507d4feede1
06f917d5090efffc
18251c49f42ede06
0cf7fbe50f1417d0
f1eeba23fbf01717
32c724dde54afbfc
f8f301bcdd03fa1d
54fcf20b44faf4de
09f5cf3bdf1b0d28
2ad73ce90e01110a
0407f71a12edfd20
00eff6153622f8ee
f120d80eda31312c
fad93aef1935f203
e3eee81dd2be0b02
1c0214de4af5b4e2
2f040a51f3f6dd11
09f11cfbb8fe14ea
fb1a222231ec1f08
ee050aec21e84e06
1218321fabe214fb
240928f510e0ecd7
07fb1c35eb050edf
27e327f11dd5edf5
d103f608b4f8f32c
05010107311402d8
0406f81a11ecfe20
ffeff7153720f7ee
f221d910dc32332a
f8d939ed1b34f203
c4450137eedbed14
0b1100da16ddc4f6
fb31b1dfee0ffc52
13f601e833f9d5d9
2cef0b32d5d23217
dce819dc1bd9d5db
3a25073be4f7d005
23e7e3163d0b12c2
e7f6e524efdf0011
1befe3e20aecfad3
f7f00cea110810d4
1af915df0f0c0931
2101e231ead80bff
f5ec12fd33d50fda
c4e90803d7da1be7
090d18ec150b1404
c7470337ecdbee15
0c11ffda15dcc4f8
fc31afe2ee0fff52
13f500e732f7d3da
c9010225e60701f0
26b5fda55521f1de
10fed515c9efe605
18050ed027e8e2b1
f52df0212904e603
ede1031a04f8fbe3
10eee5e5c9df1cea
d90c210618f5f208
3e271418e302ee2b
22032ad7fd41f6d7
e2f51318f106ffec
061c20ea54d4d0e9
d61439d501de1c24
01000ae507ebfcf9
f9fff02af120ec12
ffdce3c7251ad407
ca030325e60701f0
23b3faa5561ef0de
10fed617c9f1e706
18040dd026e6dfb2
0e29de2bba13e40c
0e03f8ea0ffe1ab5
09f107fa22ec2428
f0ccfdccf406e7de
192ff03a1125f5f6
2b17f9fe41ffce05
d9f2195ad7fcf016
0607f800162b0d06
d4fee266d9130c02
f6ccf3ec4658dde4
fd1c18ec142618eb
112f3df61901e804
001ddf0cde072609
eff20bfa1012eebd
1a0bf3fcb8fef600
24f6f10f2eda0705
0f28df2cba16e40d
0e03f7ea0ffd17b4
09f006fa22eb2627
efcdfcccf407e6df
020d01fdc4d1e835
f50306d62309feb8
e634ed28ef311a15
16b532f53508fdf5
ecf30509fb2930f9
fe0df6d91711e709
f0f30215c6f939e5
01d309cf0e130d02
e6ed0cfbdf2e3a17
d4d336ff263cd2fb
fff504ffe4070315
1a1006bc5ae206db
1116171bc2fdcb05
f80dbed4f823fee5
f9e3daf916ebfaf2
10c807dac9cc04f3
020d01fdc2d3ea36
f50404d62308fcb8
e834ef29f1311a14
13b431f33506fcf6
f730051de4f50618
2fe80cb0ff341ab9
fd0010e9114a29ee
0e161b0a20be09e9
e60af01cfbef321e
06f112f61008dd14
fedf0c36ff1c0cee
fd03ffc302e4ebdf
0859e41ec5ebe211
e7d9eec82125fa12
20e5e109c1f21321
fa1a21c943fd0b15
f41810eaeffc2136
201afec73ccd15fb
ff283de1cee3251c
f4e20b071220f202
f930061de4f60717
2ee709af003417b8
fd000fe9144928ec
0f161c091dbc08e9
eefe09e5ec1cf604
ea00eefb393600df
ffe5ff42ee235230
0c0afbe313dcf503
d111d3fafb042212
ffc1e8e1f61bd2e8
04ed3450c4d3cb02
eced08e31c280cfc
eceed358ba0714f6
df01ca050104f4fd
24361036eeecf90b
0bdc121f19d8c1dc
e735f519d120f5fa
06e327e10dcb140a
dbf21411d10012fc
f8fc37050bfdf0c3
eefe08e5ed1df604
ea01eefc3b34ffdf
fee50242f023542d
0c09fae312dbf503
c63301fd8519ef0c
fee7cdeef7fdc1e8
f3180633d61413ea
dbd825ea400bf2e2
e40fcbe8dbe00131
d3e7f0d123151ce1
0febf010df010c1a
1afd0ee3fefb1004
f70bc845e4151a23
11f4040e18190609
f6f20aeed4312d1f
e007facb1a00de0a
fc0e321b0c390de0
dffbf0cded2c0eba
02f01d0e260bf708
2eec08d633f7c129
c83501fd861ef00d
fde7ccf0f7fec0ea
f4180833d71612e9
dad924e94008f1e3
d6f3e335be0f06d4
0304041fff17eeff
da04db24baf6f8fc
06eb03ca14e3dce8
f2fef61fd4e812fb
15dedef931f2db2b
0313012e07fa073f
dbcff1fcf50821da
283109ffdd193107
faf5f10fe20026bf
e7f83035d7f9f025
21e1e6b40c58f234
05f9eb0ac3382511
040726e617d1fbd5
0ce61e14f539171d
d0dc11f525f1c8f3
d5f4e536bf1204d4
0304051f0017eeff
da05dc25b9f9f8fc
05eb02ca13e2dbea
fc250719c81d270f
0fd326e82a16020a
e7f6f921df1eeb03
0c0305e82104d7e1
dd13fa323515f634
05fae41004c2eefc
3701090afff6e803
16fb18cd21dded23
0505bc2ee6e9661b
ef31d3c432cbccf2
ccf6302deafce723
e0ecf10715210ccf
080bef0fe6fc3df3
f0d8e0123ef5f5fb
ff46113506fa0f1f
f1feff1344112c22
fd250819c91f280e
0ed325e62b14030a
e7f7fa21e01feb04
0c0204e72103d6e2
040aee14fc0312fe
decb0f1f0f1ce3e7
c4f5f40dcf260c26
47edf5ff15fe0914
1a351336bcf5fdfe
e5e2de19270d2307
f1ff2627d32a3d2a
caf1e502230212f1
f20afffa040a22c7
2400f0d81bfff2e5
440be51b06f6272e
fb18ead801d00caf
0317f519aaf81e11
0cf60fc6170606ff
f5081d66f3293318
120f21eaf7e0e643
050aee15fc0312fd
ddcc111f101ce2e8
c4f8f40dd0280d25
46eaf50015fd0a13
ee27fd3226e625e0
fed73b071032d2fe
cc0bfe09e20efef4
e211f7f141cae0d2
20012228e1333a29
0706fbcc3b110813
1cf825f4c8212a1a
f6ce092428e3eff1
32e7f74ccb080811
22f00ac10f1a15d7
ede0f241d20a1cf5
f8b8e8e5cddc12e7
d2f02a15f4fd0cfb
02d70bf1f7ecf40c
2d1315dbda241612
1ef8e8e027081bf4
ef27ff3225e524de
fcd73b051231d2ff
cc0dfe09e310fef4
e213f6f13fc8ded3
1fe30cf0e26523f3
f9a921ebc8e3d9f0
d414fc55c708dd1a
e2f5efd21bd30adc
0d16fb1711f71614
23e405043a0fffe9
eaee1c00f7102bf3
0603f12a25eee00d
23171607ddf419ed
ece71cbf3beecffe
f4fbe51fcb003c17
c6dcd303f8f9f205
f9d60afbb3fb08f7
eae3e8ce052424ec
e1021a3fdd14f901
34fafbd3fa01f9d4
1ee20befe66622f1
f5a921eac7e5d9f2
d515ff56c80ade1b
e2f6eed31ad209dc
fe12090a181a281c
0600e3cfe8c212f0
33fdfdfcbb240e20
f012d9cc153dfbfa
f71025f3d401192a
e5f122f3411ad4bc
1c1d1120a41220d4
0808fded24f5fff1
d92400051e08fc03
fae4dae50bd3da07
f131c617ff1d242a
04f9e0ec23e9000c
b6310323aff91301
f70bd2d5d3140452
2bfbf409eb1aec06
03091bd81bdfd7f4
fe12090a1919291b
06ffe1d0e6c311ef
33fbfdfcbd270f1f
f113d7cd173cfafa
26eff5dccd1a021c
eddf02f924e8db0b
f9fe2d40d72e010b
22f5dccb2a0ff8ee
55e40e0ac53124e3
0ae7d5e84ee5201f
f529f2eef3f80f06
e9ddf9eef2d5d7f8
0ffa182decfa41fe
5e090afe20ddeec4
fb06de161ff33b04
11e40af20f07ffe4
e9ed044b0a1917fa
d0edc6e213d423f2
f8240a4de4ca120f
f6da1220f7fbfa03
26eef3dcce1c031c
ece001f923e6db0c
f9ff303ed930010b
21f3dacc2b0df8ee
ef05f315f731e230
23f4f6b5e70afd0e
0e46e530f00a2efb
46fdf8e01cf0eb1a
e3ec061ed211261a
fce5e9fc1fe6eafe
12f301051fd70b2d
de01f9f8fc0fe80c
d907382abb33ead3
ed0ce90847fae7f3
14fce634c021f5e3
ebedc3d3e3d8d018
3f200fe6cf42eb37
1fc0f7031f1bcdd6
3aff1200f81316fb
f6030eec19fad8e8
f006f415f931e331
23f2f4b6e70bfd0e
1145e631f10b2ef9
46fbf6e01befec1b
0506ed25cf171815
ebcddfeb3df811e1
162c04ef0be74813
f00ceebee8d9e9db
2f210528f324e1ed
1500bbde1fdad5ef
f025f02bbd3c1e1c
3b12dbea28e0f103
0b171afecc321116
f4f1ed110ceab117
fb1c0efc15ce0e12
f325fab43d09e233
ed29ed31e32f1916
e0ebf9ff00162015
0cc2dff6fbfedb0d
17efe804eaf0f41d
0506ef26d0181914
e9cedeec3df610e1
182b03ee0ae74911
f10cecbfe7dae8db
3d08f05717f50eee
e0f716c325ebd1f7
22370e3de63722b8
32c9f3f0301d09f8
f50a2213ed110628
1705e1062ab30b16
24f403f6dafd3333
090400f511f52616
141befeec0f9ef0c
27b6d0c8edd5f5d7
02060e06de2526ff
0024de082005ebe9
100c040919f21c05
13f1d7d82ddaeff4
13d411ecda2802f1
0bf104e9d2f3aff3
3d05f35817f40dee
e0f814c324e9d0f9
2436103ce83820b7
30c7f2f1311c08f8
0c1f0bfcec39f3e0
ecf5e5f733cb11ba
f0321305c72e27dc
12d1c1f20106dedc
190bed62c93107e5
21ebeee71fb7eedf
211ae807daea2528
cb0301d0c404d2ee
cbda2111f70d10e4
f723d5f91100ba2d
f5feef2cf0fe0ceb
12ef11d112e002e2
1d1b1c01dd0d1300
0dd8f3ff3c0408df
06e7f8e916222801
d6fed3eef4221516
0d1e0afcee3af2e0
ecf5e5f831c90fb9
f2331305c83025db
11d1c0f50106dddd
f12407fbe8f71cfc
ed04eac6f7ce0a0f
3c26f5ff14e9fcf1
2ee5edcff313fcf0
f80717e8102e3f1a
fcd7d90325fed7db
2bba0b21e12705f9
f3e0b9b515b016f5
1f19efbde81e24f5
ec10040509e9da08
fdf02e25c81d2af7
1a1a47cc2ffdc9ed
e8240e13ce214115
09f6d3d112f524fa
0c3f05250601f2f6
f905e0ff27ea0d17
f22407fbe8f81cfb
ed05e8c7f6ce0a0e
3e23f5ff13e8fcf1
2de3ecd0f413fbf0
2d06e918024123e7
22cbfed41403fc3f
0e27ca11030c0713
ea1f1adb18de00e1
f4223600100d1c40
15def1e934fe0ffb
26ed0427f61d0a0a
cdfef8104a08db29
d13b1d0a04243626
f6ddaff707f0f9f0
01e82bf9020050e2
d7e5c2d10be403ee
0603242e1e3dd5dd
1613fb0b11f8d6ed
0bdb0119d10ef613
11f6f70046e3cf1a
2d04ea19044122e5
20cafcd41402fe3f
1027ca13040c0713
eb2019da17ddffe1
1806044dcaef04ff
10dbdcc9e9f0e306
d4fd3ec2ba00c7f4
05f423001ef70f1d
ff221e08f51bf808
d7d7de1a1efcf02d
1bf505210f0928f2
e204fac221c3d5f7
310518130123ef06
f70cf02417c987f6
03071818fbfc3035
f1fafcda13e91c01
e42e0111eddd1518
01fcebd304ccebff
d5dbf9e9f5422b14
dbdedbd3f2d3ea15
1805074ccaf104ff
0fdadacae8f1e307
d4ff3cc0ba02c7f6
04f423ff1df6101d
f7d82a0ff8fd28f6
f105ffd3d8e8c229
fa250afeda450a20
f2e9d9ea2109f5ca
21f10805e7e126ea
c509e9f94525e7fe
f71605ede03701e9
e1fb00f81edcd8dd
10031421e05d1cd3
0aacd9eb26fe3812
20133344f7331308
24f006f9fb16e2cc
e8e9efe8f91fecef
e9f5ee00deeec7fe
e418ec181c0ae0ef
fcf5bfce16b8e401
f6d82b0df8fd28f4
f106fed3d7eac32b
fb250afedc460b1f
f1ead9eb2107f3cb
28172c290a1e2ce3
0307a5c018dce613
fce2151105e60f14
f2c4f2e126031ee0
ffe9e9fcfa060c25
0acb01f630fb0500
24e4290e2e4ef60b
f606f1f421f3fc06
172e11ecf328ef1f
bf04e0d707ea1428
0f3a2711e5031605
28fb15eb0addd0eb
0eeff5fce72f4ef9
2625a9ea140dbe35
0219f513f62d1416
09da2c2310c6e637
29162d270b1e2be2
0407a3c317dbe614
fbe2161004e61014
f0c5f1e227011dde
160ae0f1ed0b1dd0
1003c211fbe1ccdc
e6fb1b120edbc6c6
f81bd8f514daf1fe
f4fc2916eb23020b
25dad30d06220909
0ed22b0e082f1027
c2d9fde90aecef0f
2611cf02e40b2de6
f0f306d40d1cf2f0
030d450400303502
05d2e1e515debb18
fff0e934e94bddfe
c9fb11d14ac2e8ee
fa040b2d012aff1f
f5c0c223f4e2d310
1709dff2ee0c1ccf
1002c314fae1cade
e6fc1c110cdbc4c9
f91bd8f613d9f1fe
2ffc30eefd2725f4
f5e2d0df0d0f1716
1916fd13f81dfafb
2819e0fe07f7c20d
ebea1f11013a33fa
12e4daf325f1e4fa
46eb0f5edef73d27
e1d5c9e8bfa9f7ea
14000fd901fa27e3
0605eadb19d5ee05
f01009fd0f04fcdf
06fb1d1ef9b2d91e
3709efeae91ef3ea
00d3e9f2eadd1607
06ed0732c81fe903
1cd6ebe9511fe7c7
2ffa30ecfe2724f3
f3e3cfe10d0f1815
1a15fe14f91ef9fb
2918e00007f7c30f
ff171b18d936f3e0
d9ecccde0900d715
ea2105f028122ef7
cf3c0adaf81214f0
00fe0e151315d92a
fc07e7ccf4f6b5f6
320c0008ed322642
4809e9210bc9d919
ce05fa27fa1be3ff
d621e3ec07f7e804
061910fef6151ae3
d9f6a4f21ed7f603
323726221616fde2
10fe1b0918ea0409
e81d42e8f81d33e5
d2e4130559d3e212
00171c17db38f2e1
d9edcae009ffd817
eb2204f029102ef6
d13e08daf91314ef
17f7261ff3e4fa01
12e614e41f09e2f9
f6162b18e9160ccb
f6d3f710fb9fd8ff
08eaf00e0d2dcf0b
1adcedf134cc0eed
04f51305ef2e2509
f706c3faea0bd11c
1c002c141e0ee1f1
dd0bff13ffd6fb50
06e9230528ff2005
fc09e1edfcfbea1b
121df3fcf9001601
d3dbbfcf07cc06af
0a0643f5f53510d8
fff32ef656e090ee
17f7271ef2e5fa01
11e513e31f08e2fa
f6162c17ea170aca
f5d3f710f79fd800
cbfa4f040b12ebfe
fd0b00093e1fcdfe
3102e003be14f21d
19fcdbf505f8f024
fbf3f308d9332e07
0ee20f0501f8152a
280908101400111d
d1f6edda25a8cf1e
1502fbfa1b17f101
dde2dcfff7cfd606
220f2903effa240c
03f8100407f9ca05
1bfb5012f3230ae9
ee30e4f6ec25e0f6
113525331b66dd04
25dbc0f0e4aff237
cbfc4f010c12ebff
fd0b01093f1ccd00
3101e004bf17f31e
19fbdbf605f8f124
090c3401f41cf118
f3fcddfb2be71500
02ef07002bee34e5
b40ecde9f2001111
ff21290fdae7f6e2
de291c0a13d908fc
f93c060632352d0a
0505010712e101fa
3f331c0b0726e7f4
e2ddedf92af9d5db
f232401bee3f1e06
dffde1d022d0052b
facbffe909481200
f30a02eafdedbb34
ebfd4ff7f2ef55e1
3dfa1aece3c4effa
0a0b3400f51cf219
f3fcddfc2ae515ff
02ef07002aec33e3
b411ccebf2011110
2ff51e0ce5fe03da
1408de23fec6ecfc
2804ef0eec39171a
00db01020a08ca24
e5250ce0ed1513ea
0c06a20c222ef714
22040e1cde452124
fd1d01f8d3d60913
fa0bebdbd90a0f16
0818b00e28defd27
09120702f51bf0b9
1101df03ecb7fb17
22ecfd3f491b360e
d9d5e1d81bf9052d
0f1731492b102529
dcebe9f4eed7fad8
2ff31f0be4ff02da
1407df24fcc6ebfd
2803ef0eee391819
ffdb01020a08cb26
e6061302cc1f06e5
cddcea24f6c9cfeb
0e281809073fe4d3
17e9e2fbf4c2bef7
f90fe0e707f618e9
040d100fb8eada17
1f081a3ef9031de5
f0e1f50b06c6050f
fb17f2f2e93a33f5
f125d7e0221715f1
dfff2ceceb30f011
e30eae03f9fbdb2b
1a2e580eebec35cf
c7411be40bdf15f7
0c0d111911fafa20
f115cad4feca0bed
e6071301cd2005e4
cbdeec25f4cacfed
10271908093fe2d4
16e9e2fcf1c3bdfa
f3f00718040cf2d2
dde607e305b5f9d3
ecfd15f7dc37171b
3302e7dc0c0cef24
0ae7380507231aea
f924cafce9e3ea33
0903e6172d4f0fe4
eff8def80025e4ed
3dd719cf102600f3
17efaffd12c3f0fd
19e628d4de061adf
e4b8dbd3ff200407
034003fdd9200bd1
fdccfb040ebae4e7
5e0c072d060413f6
091af624d6eff0ef
f3f00818040cf0d2
dce806e202b4f7d4
ebfd14f6de38181a
3300e6dc0d0bf125
12f5db0df22634d7
043ddff9e6fde2fa
fc093ee7fd0fdfef
c6fde51f08f0dc24
16e9250435123b22
00b8c9ec01cdac0e
0e26e834d11f27e7
02eaf00015d8fa0a
4026200e4926fdf3
1414f237ebdd0c48
28fa3000be4af208
42f6fa06fde7ef24
180c20150b08dc0e
ffe40bf9ebfbef04
16eb3112d10dfa21
f113dbeff8e90afb
11f4db0ff32732d5
073ddefae5fee2fb
fc093de5fd0fdef1
c6ffe62007f0dd25
f5fc1df700dcf5df
fe03dbf116c3fa03
e3dc0dd5e5ef2405
d2f7e209be01ee27
1cec3e0e1f23fbfa
eddb11f413e609e9
f1114513d91b1f22
07ccfbefda0101e3
0438f304450c35fa
dcf60bc920c3d520
02e11606f41d15c5
de05de1d0f9d2609
f8d71c1c091909c3
b7f1cb1223fb0a1e
0524e6f6193c210e
fc1ebf0ffed1d808
f5fc1cf6ffdcf4df
fe03daf214c2fa04
e2dd0cd5e4f02504
d2f9e30abf03f028
e7053320f41d0cfb
f40bfdcafeacfc3c
f2ec25fbf0150e20
1002d7e5fef520fd
1b0c14e2ffe4e6f3
ec18ebfdd509eb12
1d1521edf83d2ceb
d9f6f129d5f7c6fc
fa0229ec5237200c
f5a008ea08dbe32f
28e646e5f7f6f8f4
08f6f81b10f22f17
2cea131d056d24cc
e0d80dda12e60efe
14fa23fde9e21f2a
1322fc1108cfce28
e706341ff51d0cfa
f40bfbcafbacfe3c
f2ed25f9f115101f
1002d6e7fef520fc
350620b2224cfe0b
f1f8060efcefecf6
ee40ec26f0cb0c0d
fdf5a007df1b1c19
0d1313431d2112df
c314c8f50fe7f410
15442601f01316ff
effef61a09f4070c
0406160df85515df
163ade01e6c81205
0f0003eb0415fbe9
2700da0031e4fe26
0fd4d903063120fd
e5e0d610d1f8bf15
43d3230e173530dc
3007ecf40bea00fa
36041db0254bff0b
f0f8070efbefecf7
f041ee27eecb0d0d
fcf6a00ae01c1c18
0915160e123c03f2
de10d30335ebf539
0f3329e733111fd3
eb13e20ee8b9e9c8
4a4841fe321f1fda
1927d81fdf17ccff
f8b7f808e70a1a02
db1bf2f0eecef137
f605241ddf4fcdf6
1710defcf5feebf9
f8252317be1810ed
0105f01914ff2102
30f60ef205fd17e7
f609fee6dcf21322
f93e1df513fd240d
e7042214deb900f9
0915160e143b03f2
df11d40534e9f73a
113228e6340f1ed2
ec14e30fe5bae7c9
20fa2ed9132303ee
19040f14deed193e
2aff1bea0f2ee90a
ec47ddd0e3cfe420
e8fd01f31d2d51ea
f707effcf5feff12
e52c0c3fd0fd25fb
e1ffe901f2f5c1c3
f4df21f0f82816dd
e71dd025c6e4f322
460d36c7db221adf
1fd9d8f9ece201e2
ef3fd821051adce6
e60bbd14fcdedf06
301007f8d708ee06
e5f9eae3eaf52129
20f92dd7142203ee
19031014deee1b3d
2afd1ae9112dea0b
ef48dbd1e2d0e521
fdee11d3f32805ec
1f03e718e1d3d2fa
492134fc0f3710f3
fafa2ff5e5a80c1a
4b21fcee0b2807f4
e5e590daf210f917
2a0f1723faf8fef9
01fcca05efe3eaee
e7fdfefc3cee1901
e114e502f5d1e349
e101e501051b0503
0c18e42ff31215f2
0cfa1301f7290cf7
3ce8a603dde8f119
1a0c05f8c421dbd1
c347fcfa0302d815
fdee10d2f42904ec
1f02e819e0d4d1fb
4a1e34fa103610f3
fafa2ff3e2a90d19
0ef6f5ef541022eb
acd0e7ebd3e8eb3e
3c01f0e91c39e437
1835af17ff0b1b11
fedc22f31a05fddf
f7cace27c701ce09
0e0b04f81e17def8
cff9f502ede7d11d
0ae906d8e03e0cf0
f6eaddc2ca00ef0b
fb2941fce52215fe
0a2509153adce6fb
100d230bf22bdc0d
1c0fec181fe9ea3e
03060fedf01708e3
061ce5cdfad6ef12
0ef5f4f0540d21ea
aad3e6ecd2eaee3f
3cffefe91e38e638
1a34b01aff0b1c10
d331472aeb22e9c8
c721c41101c6f51c
0a1b12fe21183e0a
f9eec213ede2fc1b
161f12021cef18f3
ce17ec29ed08f80b
ef030f25ff1ebd03
18efad2500c0e6e3
26e40dee24fc1113
eb11f9dce4e4ff06
32dbe1ec1e482ade
07dc0c2af6d209e0
0505edeedf13d8e1
e3f0eb37e803ef4e
fed41f3e06f416dc
051ef910f2e6dd15
d5334927ec23e7c9
c823c513ffc6f61d
0b1a12fd22173f07
f9eec315ece2fd1b
24e3101149362c30
e8ecd7082ad20bf1
0f1826131210f5fb
1205e5f6f4e60926
09e052e2efe7f308
f4030f39f7c60b1d
29f227da1c1df7ac
fd4bf524feeee642
032b05e7222013e7
0d0c0809e0f90020
1523fd20f9fd2202
f213e7f3e1d0cefd
23f12b16030bb7da
0602cf5cdcc6130e
0d21f92adc043f0e
fce4f1f6da06db0f
23e211114b332d2e
e8edd70929d00af1
101826111310f5fb
1205e5f7f3e70a26
0d0c14f5110ed616
e802fac522cb2005
f21120cfef39f21d
d00cf318ece6181b
edc424f340f8ccc0
08f6e0f0fbf60012
e8de10f2262203e2
d00fe0090d17dafc
1e40e9ed073abf06
1b0cd435dfb7d726
0cf01ce609de250c
e0eae5f9fbeacb19
21ea001f21041cf0
030ee4e6dbe0bd13
360e3cc307091dab
09f30209ebdddc0d
0d0c13f4120ed617
e802f8c520ca2004
f2111ecef13af31d
d10ef419ebe6191a
fffe05effa030bc3
fb06c3f0eeeca407
04da2ce8002708c5
f618d52fe4cafbd7
0bd718013221eb08
f82ef3eceffb0234
e101e71043182bc4
1cefea1bf3cc1af5
142c3130240628c5
dd13e2131acce0fe
3dee07d8120917e9
fff9f6dcfc0330ed
05210bc5190fee00
f0f5352dddea0a1d
342c5600df1f04e5
eb07f118f90b28e1
fffe05eefa0308c2
fb06c3f2ededa50b
03da2be7012706c5
f718d731e2cbfad7
f8192bfbdbfddbd6
07e7f52208cfd746
f8132ef61424f1f3
0319dd09dbf5fd45
fdbdfaf02a0effe6
f720f623f01b0a07
1517fa1e0df9df06
eb06fefadbdcd016
ee1706e7227117fa
0b15eefd22f9f743
f4fbf50d1dfa0b18
9df5dffbd5d6f7fa
1fc925f91fe9f433
dfcedc0413cd0920
251450ca000810f9
fc29022bb9ddddfe
f9192bf9dbfed9d7
06e6f72306cfda47
f9132ef41523f0f4
0419dd0adbf70046
1f4025d10100f419
0d27fbdbefe5f416
ece73e1b493214bb
f019b504f7e6bf46
14f201f1f8fdde02
01f503380cd4e914
3e2818dcd809d40f
3234d12e11c6e410
13f42cc04af83414
d915fc08f1f72512
0cfcf51535122ff3
1226df25f9ee11fd
3808080125f80ee6
f9fafbf4dbf80e08
f112f00a1834e7df
daecf9feedee142e
213f23d00100f519
0f27fadbeee6f517
ebe73f194b3011ba
f11ab507f6e6c248
0be2fed8fa08b4ee
e505c724c8c7ec09
04f718fc0332f2f0
0e2e192fea01f117
f907f8020e03dfec
dae70331cdb2f103
13f4600335f101fb
e006d808abd8e435
20e52710f927f4ed
fd01ec09b0dcf70d
e619fbdf04050ddf
1902d5f849c6f401
30100af10ea818fe
edf7e1fff714f8e4
22e4fefdf0203fdd
0ff70306efe81f3a
0ae1fcd8fb08b4f0
e506c826c6c9ed0a
03f718fb0532f2f0
102d1a2eea02f217
f71108d904e3ed10
d60dc91b0decc5dd
37ef29011dfdc8c0
05e238ee0ac7f22c
2e0dff052949dbed
fce0e9ebdedebf1d
e8edf6f72314fb06
121ad81cf7facc2d
1e1429f00beb1202
0205d4f5f0004405
bff827c72836f1ef
0212e220fcd51016
28de2fee15fe0508
f000c215d8e7e51b
01f0d2bd0bfc04df
c22913eccaf3fe2b
f71107d903e3ed11
d60eca1d0cebc4df
36ed29001dfcc6c2
04e137ec08c7f42d
05f608e638fb2716
f018d71d0cefd7fb
5321190cec1a1db1
f5330d16c4ee062d
190047e40a0b00e0
0e14ee09d828003c
0cf627f00f0b3303
210909d606fc28f1
e603fdeb1716071d
da13f8f4f6f50103
31fbfc004645bfee
0becb03cead4090b
02dbe9f4db22f0e0
0607db01f0e61def
341e1ad2132e12c7
21f01431b61b0722
05f507e637f92815
f118d81e0beed7fd
541e1a0bed1b1bb0
f7340d15c3f0072d
18ef09e92518e5f0
c6c9b51df8fef5eb
f71445f01efc41e7
f628160ee3f41949
f90eedf4f7f6b6f9
d637f51bc0fafb1c
f2eaf6e330f3f7fc
f932cf38c2ed1035
f5150107e6ee1cef
0407f300d7f10322
f8f62af51f1a2eea
e32cc8df1ad7fbe6
003414f40d3404c6
c91612192de9f317
06031a111f2f0305
0fff2147bee31be8
17ee08e92517e4f1
c4cbb620f8fef4ec
f81445ee1efa40e5
f828160de3f51c48
3203160f24ec2ae0
27f5f910e8f52d08
291c26feee1f22e2
e630f109e9e6d3ee
f80703ee1b1ef3e8
0c05effa04024211
16de37027837ddbf
28ebfe2fc5e3f404
0ce6fc0a2b01fe19
2ee203f9fa270611
1e02eade163640af
f3fcdc54e0160811
07f613c40b15edf3
da38c92f00fafefb
f60607fbe821edf8
b62cf9fef7ef050c
3201160e23eb29df
26f3fa11e7f62d06
2a1b26fdef2021e1
e831f209e8e6d2ef
e0ec01cb2419f5dc
1d37fb1ff00e16f4
17ca63fb2cf5f1d4
2407d015edbdd809
ec1f13e029fce9d9
e31fd3211417e3eb
e6e3eef43d0beaf3
e20a0a0de2090219
ef1318ff2b18e2e8
c8f3c8d7dacee654
1a2a16bef9eb19d8
d71ae713bdd50bee
f608d5df1f381008
cdfdfb081736ff09
25f8f9f3f515dc02
e2fe1ffdf1cffc13
dfedffcb2518f4dc
1f36fc1ff10f16f4
15ca63f82bf3efd4
2406d116ebbdd80a
2df00ad1f30fe8fa
f0ecf210e4b51d36
11ce33ed1be6f0e2
d3fbdaffdce8040f
fe071e201ad4fcda
0914ed1605e0071c
1517e20c2e3518ed
fd10131906f51016
28f4261526e4bffc
532f003bbbfd2e04
0305e1c015240ffc
f529eb1dd5f1f5fe
340f20e91f102011
eee4111003ded3fd
0823ffc141fe1b03
273ebcf70e1cf951
2cef08d1f40fe8fa
f0edf211e1b61e35
0fce32eb1ae5efe2
d2fcda01dbe9050f
170404e50013f205
010b24efede9ca06
f60131ef011ce7dc
25d1ff36d1f9f13a
d1ed51e117e807fc
fcfba5f8d6f0f700
1ddbdfd8fb3002c1
f6f70d3ceb03f001
02c7f1c10916cde4
e70c02fbe517ebf3
19efede5f6f813fa
f5fbebe8d240153c
240b14f0493fd4e5
ef42f318f3ea3ddf
0dfde1ea3f1f0603
dbfeb4fbe2f9fc25
180303e50013f205
010a24eeeceaca08
f60230ed021ce5dd
24d00136d1faf43b
f3eae7fdf309caf4
e209fbf4c1ce030d
e0efe3f839f6ed01
13191c0bf7e6fe1e
2af10cb331cb24fc
e6bdde2c0011ef1e
13e536f1f7210fe7
30feee31eaf0231c
02e852163e2ccec8
d8ede5fdf6c6e614
060d38f913fe0317
e219241fdb000afc
fb0c3ce8000aebc6
d9f63a13e3d3fce8
05b3f4d93fe406e4
f618e728f626fb15
f2eae7fef309caf6
e30afbf5bfd0040c
dff0e3f938f4ed02
14191c0af6e6ff1e
04e81ff43af6d6c7
fbd4f85512e4d000
0ce81b3f1029e5fc
ff1acd30dbfbfd1c
0bd402f818e200df
15053533cdf5e2d6
e605fbe01901ed08
0039d9210af8ea05
081c18f12b390423
d5edcd01dd1130e5
21eae40c25e01df1
f4f7e711e31b001b
0cd8d9d91002ecbb
f7fefc20d3c9e418
09f0ebcfe925dec5
f5fecaf9cf064637
03e81ef33af3d4c8
fad4fb5511e3d002
0be71d3e1228e5fd
001acf32dbfcfe1c
11edf0e431edcc23
ce2c1f0ac5f10916
120717ef253bf10e
15031111e20bd23f
eafc0ae11310eb10
10cfe9efbabb1e06
04f92210fee706ea
c80bda33de0fecd1
d9a809e8160703cd
13fc3000f4131a10
00ed1edee6ebd5e8
1c1fe72fcf270c27
f7042aca2607febb
d218f10ce8dee042
2ff5f3ebf005f42b
e3d6e925e9dafc27
11ecefe430ebcd25
cf2e1f09c5f30a16
120617ee283af20f
15031211e30cd441
03cd1aed481921e7
2d05f60bdffbf800
f7f706f01539e2c1
0c19ff12010cfa5f
0b08170b2015f8ef
d3e7cc0edaf004f8
1ceffebe0bb50a40
f92afd3b2fec1112
26f9f5f5271db4e7
d8e3eb33dd040826
043705003d0f0d08
0425f4fe23d91914
0a1117d33cb1def9
03062914f0c8f8fe
eed01bea32e411f3
f8311a11d80a0f10
02cd1aec491720e6
2d04f60bdffdf800
f6f705f01739e0c2
0d19ff12020cfd5f
e6f403f02cef24b9
071cea0b090dfb10
fd082bec0e210ee3
0a3615f2190f2318
0f1dfdff3012b6fa
0844fc32df0801fe
500f2ace33fbf0f0
fc0bf507b3d4fb1d
e8de06f316b51af8
c81fef600ff01008
1722fac41b3ece09
d4fbe22eef06e0f8
0eeeebf42afbfb09
e5fb1ee3ef210933
c214f0ed3123cf14
1a1ce406daebfe26
e5f503f02cee21b8
081bea0c0a0dfb10
fe082bea10200de2
0c3614f21a0f2417
1cea18ec134ace05
3ef70522f81ffa07
f9fdf2b4f62bf5eb
25f6ff69f01b402e
1400f52b27eeebca
bf01f732f607ee12
1af8e1f916380509
0907f918dc09f931
eecb1a2918e5f21d
1417fa1adbfe3306
e31318e522e704dd
d713cee5daf5e901
31ed201b4ed118d2
12180949e9e90af6
04ebdeef2702d7f3
cc0cf130f0fbe4fe
1be917ec164ace06
3ef50622f920fa07
f9fdf0b4f72bf4eb
24f50369f11b422b
faf20df8180e32ea
f4defd3de7ec0104
fdfe33e1fef0c5e7
1215fb36e8ec00f5
340004fb21ff1614
fae9f6ebe5f840fe
eb0affc82dffe3f7
dd1a24f3d5dc3a1d
110be7df33d818ba
d523c60de71f13fb
faf420c80c2c0ee0
170cc711ba28e72e
ef9bc8e5120b15c6
02230a0dd3f9fc2c
1807dcdde4efeb03
110300fcea0a46bc
faf20df7190d31e8
f3deff3ee7ed0104
fcfe32e0fef0c4e9
1315fd36e7edfff5
19fb21f125def4ea
fcff1b1aef5104f0
44b4ef070b0bd40c
1d1306d7bbdb2f0a
eade1ef8f6ebfae1
2ae80e03e6fb0733
12e8eced16fe06f2
0bdd1515deccf402
10f7f0e71b07f8f7
f7260d1ee8023710
2f3921d91c17d32f
3f1ebe33f01d1738
0dfee6d922ed06d1
f815ff42ebf601d2
0fd437e53afcfcf0
f3fa0b39eee5c747
18fa20f024ddf3ea
fc001c19f25104f0
41b1ef070c0ad50d
1e1205d7bade3009
fae91dea1620171d
05cf20f2daf12526
29fccebb2606f6df
0013072cb8d92bf9
caee1ce64ec9f6d6
dc112a47dcfdf302
3dcf17bc02cbebc8
f1032927f81a0b28
f52321062ff5eb18
fa19e713e5cf0a21
e1132a03fff41d0f
d9320aeaf7ec3911
e1e918ee33f4e806
180f04ff07f03718
1702eafc1ff5fffb
042cdf2f1527ce01
fae91ce9171f181c
04cf20f1daf32625
29fbccbd2604f4df
0113092bb6db2bf8
2108d810fc12eed5
2fcef627b513bc40
edce1ce720f6d3ec
fc1bce28f1d61f08
d1eff6ff3115dfdf
bc1bf437bdee16e8
f91a160ff91ee400
f1ffc310f7110b11
e4d9fac623ea0613
d810413ae32011fd
f0d61f2607cfe8df
0e010c0a0b0d32df
e8f7dee11c0f0b05
f41e0e33ddf016fe
2fef18db05f109d9
e400321cc230f61e
2207d812fd12ecd6
2dccf727b616be43
ebcf1be620f4d2ee
fd1bd02af0d72007
07daf2f11e28e500
d0fd2933ed0c4b00
31fbfa1a063636ed
eb061e11080b0f3a
fcddfe0e28dbcec7
06fe053e020910ed
24e529e03d20f1f5
1615eafde10bec0a
f1daefed15c427d0
e5f80b2ac9edee1d
22051ce30bc5dc0f
dc36e921c11e3b08
c31cfde90df70aed
35eb0d33f4e117f0
e0cf3ee129f9e7ec
1bed3414e41707d8
06daf2f12027e501
d0ff2b32ee0d4bfe
31fafb1a083636eb
eb071e10080b1139
