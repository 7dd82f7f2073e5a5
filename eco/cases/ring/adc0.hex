0300eabbe11c13f1
10fbcd09121f060f
fffd262dfa1bd1d4
ef0ee702fa0ff52b
dde4d0e7430e1113
ccdff4bdf8de14d1
fea40ad032000e0b
f508d919e3db2935
12ee0ddbf91ef3f6
ec2b0f06d7fa050c
24d9f6e03f1ffdd3
0b13d9eed321ed0d
1004402b19f6e2f0
cd12c006dfe2fc06
14e114e70609bdda
ee250f32fdf1e718
01af1c07e008d6f3
d2ebf11ddaf41c14
ecbe180314ed1bee
07effcfedfeef419
00b026dd1010ecd0
0d2decf2b809060b
fcf6341d2d26e7c3
f727f42cd1c9e50b
0e0e12dff14305ee
21f01fc80ee61723
22e6fbd018c5f809
ec1cf8d507052727
2e0a402fe8031b00
05ebde0bc50b1df6
20072eb42beae8fa
f0261031fcf1e818
feaf1c06e109d6f5
d1ecf31ddaf61d13
eabe180213ec1aed
1024f11cdaf4f9e1
1208ff1a29081220
f409f00afb0d070f
2aee2de3290cbd07
7327fd27dc112326
12e5391d2cf2fdc4
09d3bf0804dff5ff
3226ee17100f12f2
003704e2effe0d0b
36ee1b1aeb25eedc
f218f303f2e3e715
fcdf1eec19f6def0
d13dea24f706fb3a
e7c6e5fb20ebefcd
ea3f031e0cd327f3
08243ebe210908bb
1123f21cd9f5f8e2
1208001a2906131f
f40af00afb0d070f
2aec2ce2290bbd0a
2f05e5f0030f2615
04e8cdf736e8e308
0ff8e1ef01d2e2f5
14d207fc111411f6
dd10e808c2e41305
262501f9163df7fe
f803e11deccdff28
130b0dd4fd13d6f6
1420e809d6f4f011
f7d00d0819e9d4bb
ee07fafaf1162ff0
32dd1fd006092af2
e11ad4e3fcee3203
cbcdd3d936f11e1c
0c33bc172128173c
20e048f324e80894
2f03e4f1030f2614
03e8ccf935e6e409
0ff7e0f0ffd2e2f6
13d207fc111310f6
c61504f5cdca36e6
45120713351cf6df
1423fc1be511efff
fae5da091302d1bf
0dfacd01d7210bf2
0200fa2421f1f9bd
0934c713c00d03fc
27cd53c117f6fbfb
ea19eafa13e82525
e8bd06eb2a122bc4
32e50b28d9f622e0
ede90cd4073613da
dd20051d0dd91cf6
000515e50f0beaf9
ee1fe2f11b15e921
ecf23904e2d3f1e2
c61704f5cbcb35e4
460f0713361af5df
1522fd1be612ef00
f9e5db0a1301cec1
1c32001702f5ec0e
1bfffbf60120f0db
e716de31cbf42127
fe11270228321a21
2440f7030ff7e528
e5c2d60924e9eeee
f4e80e06f84512ef
0af706ed27c5eee6
f711db3a06fee5ff
140228181204e604
f922a20ec1fff81d
2ded26f3f0ede9d9
2c06f343d4cf3718
00fb05f5efffd4cd
eb5f11d3ebeff3fb
180b2a073f2fc7eb
1d31011702f5ed0e
1bfefaf60220efdc
e817e033cbf62226
fe11270129311b21
1709fa2708f517f7
00d1e41f33f7e606
fb25e31fe5c71332
faeb07d7290b1fe3
cc430bfdde0f3309
e9101c045410ee0d
e9e4e529f8f2411e
3e000f11ebf213d2
1915ed192336260e
eee04f2a271110e4
14dfca1604f1f90e
0ee8080c0212facb
c549e807ddbff212
25e307cbfcc6de19
2e140517f1fd0914
d4e406e043e100f5
1808fb2708f417f6
fed1e52032f6e607
fd25e420e3c81531
f9eb05d72a0a1ee2
f0f3db24d3eb0428
fef6fd042dd7f114
1426dd19ece6ec1b
1dd01ec841bef338
e709fe1fc8f4f8f4
f8e50ff7e009b2d4
f743f6250af83b28
25311a1618e9ebec
3153ed0ad0f01021
eae1152307f905f8
09090b0feaff153e
f8f8191df4060fff
0108fad7e61effff
fe0717103ef3f7dc
cf32da4e31d31d14
eff1f1be1041fef4
eff4dc25d2ed0628
fef6fd042cd5f215
1525de1aebe7ed1c
1bcf1cc73fbcf539
f34825fde5cb1bfc
f6fadcad29ff0b11
dff5ff01f31b2614
41d8f411ea19ea11
0506bac0d7ec1825
05eef91200fee0c5
f92afb24d3fc071d
fa081df618fdfdec
f703c14bc4070310
eed5e1d80bf8d3ec
ec0ac616ece73321
d6dd0dfcfdf21cda
30eec927cdf1f0f7
edd82c242be2c815
ef13e2313222182b
f3dcfcf520fa2b03
f54925fbe3cc1bfb
f6fbd9af29fd0c10
def7ff01f41b2613
3fd6f512eb19ea12
08321431dd042109
13fa1cad55ecea00
d8e3e5fa37eae725
0edbf5ef22f7d604
d0181bf2a7f10920
e5da211032edf7fe
dff9daec0aee3436
07fa11ff170c08ee
2806fe08cbe91ef4
04de0cdb310f0b12
cd0fd234e1180306
e3d241e2eef3e7de
43f2f1102e083430
04c6f10e000917f2
3b23de260f2b3516
ffe7f5111c14130b
0a311631dd062208
12f919ac54e9ea01
d7e5e5fb36e8e926
0ddbf4ef21f5d605
e44be8ffefe3e7ea
33d816df260ca0db
2dcef634ecfdf218
ece611ec171a02ea
e8d4eff20431ea01
1fe308dbfae7d112
09220325d5ecea1f
f9ddd3121316f9f4
092f09ee1311ef29
09e90cee06ebde22
1b180620f5f610fa
e9d5fee918e0cad6
32dfd9f4e3ee12eb
dc173ae130f6deb1
dd440206e0ee4119
13db4ce235e10eff
e74ce800eee3e7eb
32d615de260a9edf
2bccf835ebfef319
ebe610ec171901ea
1317de02ffeb25db
1be2d2fc0c2ae3da
0de902e4c82b2435
e1e30ad1233fe7fb
f619e13fc613103e
00e4ddf20af9efe0
bf1df2fef61e0802
f1ce4416dfe4dffb
0e3c071ef2f512ef
f0dbe9f2ff22fd04
d343dd2be437e81d
20061dd43bf2e8db
52e8c50bf51c19d2
dee815d10cf1e9e5
0e06ee1ac5e705e6
101afa19fffd09d3
1417de03feeb23da
1ae1d2fe0e2ae2db
0ce901e4ca2d2633
e0e409d1253ee7fb
0c18ce27131b0cc9
31def1fb0ae3e2ec
22fc14f2a4c92901
ffe00cf011ef3c08
f932e710f0281b25
04f40fbbf9def906
e409ca10e9fa40f9
cbbb1de00819d3b3
f537cf4da5081028
f5cdefe9110bffe3
cd2622d9e2080c13
c3fb23ea1df307fd
0be504f61ad31f01
0cfdee161407f1e3
17f2e814fa1533f9
ec0b04e617f107f1
0d18d028131a0ac9
30dcf1fc09e3e2ed
22fb14f2a2cc2900
fee00bef11ee3c06
e31a0326b7fc0af7
b6fbe2dfdef600fa
0036ecfdbb0dee37
d8ce17f50bfa0e04
0c19ee07d92013de
f30cc42b191bd4ed
1810ae201cd12bed
242342e6d1dfe3e6
f414da29a60f330d
f6d215e513dedefe
124d11f90dec0035
e5f319f50cf1c1e8
e420f416eff01616
1bfd12c2180506f1
fb0d3f0cef041105
000917ef34da0603
e41b0526b7ff0af7
b6fde1e0ddf700fa
0236ecfebc10f037
d7d016f40afa0e04
12263316d5d9de11
eecb43cd1f01c904
03f2eaf9fd1cffe5
13001ae84c020df8
171ffb42dd331a27
1de10301f407aedd
1afffc1413f30826
04b50ffc01eee91a
df24d6ebfc0d2d17
0a07060b00ded726
0837def3c9441729
ddda010b3315181b
20eede24f6ea3141
0d07f8d40c41e311
33080d2efc2ceaf3
08fee0d01bf2f6d5
14253315d4dbdf12
eccc41cb1f00c906
02f1eaf9fe1cffe5
13ff19e74c000df8
edddd5fc1eff1933
d0f90ae33afa02f5
e0300825ea0bf6fc
eec901f3fe00acf7
ec18ea04fefa36f2
e6d123d3fc03fdfc
0300fbf9ebc60d05
ec0504ca1ceccc0e
152ef23ad4e829ea
ae1a1fe004e5dbfa
e807de07f610e0f3
3eda011808dc07e8
1807f62623eb21f7
00cf0e0a0fd6daf2
fe0a3411b8221b4c
dcd6e6f462d834ee
ecddd5fd1efe1b32
d0fb09e339f801f5
e1310924ea0cf6fd
ecca00f3fe00acfa
26f813fb09101125
f5da07d92ce0f000
ff49ddfb300408f1
dd1104f2de04d3db
f30c16331918f6ee
08ef150b23f5f71c
2009f03fec39270d
fc020aefde211207
0bf115d6ea301026
f2d43c063631e1b5
1f37db10ba3a2513
25eed8cf4315000a
de12f368e50a36e5
e3fa14e63206ea10
030bebe5e204fa0e
eccfebe4280ecef6
26f712fa0a101325
f4da05d92bdff001
0149ddfc300208f1
de1203f2de05d2dd
171a0f260c1221f6
eed231eaf8f7eec9
fc040deebff007df
17f30fcb1fecc4f4
d4e10210dac74105
e8eed8d52f10bef2
1924ff1f25201fe1
e5da00f5f0190f0d
1a31d114ec0303f9
ebfbe2f423eaf7eb
4420d8f9eb6d23f3
19fde6f2ea03f0f9
fff7a42ae5ed18f8
eddf11dd1db4f2d8
ed2af003e505fe26
f106d3fa35072ee1
181911260c1121f5
edd330e9f8f7ecca
fc040dedbef206de
17f20ecb1eebc4f6
f2200f0dfa130dfc
160106eaedc80dec
45f10021f7000fe8
bfe0e1ea1a18cbe0
0c43d611ba2f2d1c
ecfcecc006f5ffd9
130e0c0807031420
23e01a065305bbef
25f8f11edbef1bd0
2cf53c120ae0b01c
f62ced44fe590e1e
d9ee28ff3217edd1
f3241048f9feeeee
0909eefe0a2afbee
1a311ff8131003e8
e30e16fc16f90c1d
f320100cfa140dfc
160106eaebc90deb
44ef0121f7010ee8
bee2e1eb1b17cae2
2ee8f006d1f22bed
02d7f8be081e06f3
c52ecf11a8e82ff2
d8e716da0eeb0303
4b221eecf8f84afa
eb17fffe16eef41d
f0084b0ef61902ff
d7fb32ee133c0afa
2227c32c291a26f9
1c02f4c7f3c0fff1
03f4f90af431061c
13e80bfa27ca11ed
03220c27e1fb21ee
02f1ec16efcdf0fa
3f1bfbfbd71d3228
11d305c80910d6d7
2de7f006d0f42aec
00d7f6bf091e05f2
c730cf13a7eb2ff0
d7e915d90dea0303
e82c3a3ce126f105
eff2dcd92621f9db
fa1cf307e01a0fea
be0df11aeaeee705
032c04fee90d181b
052918e4300decf8
2c5ae721f6e10f03
f7fe250b17efddc9
0e21e66ad008e7d9
b617f2eef8f3f41b
130bfcf9bef81d01
e6cc10fd09ec1023
f027cf3809254af2
eaf117deebdadeca
f3d213e507073906
1feaedea07d1d902
ea2d3d3ae227f105
eff3dbdb2720f8dc
fb1df307e11b0ee9
be10f21be9efe806
dbf427fcef3c14fb
1bd1f3f91f16f02d
1410f32eefef20fc
efeff3d9d6bafaf3
301fdf1ddcf00b2c
c5f131ea05e9ff18
2a47ef25d6521adf
e10b45d93009e1dd
11fa0cf418111129
fe1b19ff08131d1e
fb1038e9e4fceb04
0cf21fd23fe5cad8
0e343a1bf3231ef4
08f81cc904f0ea30
03140412fa07302a
cff9ddfa0825b8ef
dbf627fbf13d14fa
19d0f2fa2015f22e
140ff42eeef020fb
eff0f1dad3bcf9f3
000bfa26f1f93028
cedb15f320192ddf
0c26eee212f3fce5
f0fe05cdf61ad72a
f42cf1f2b62cff02
ee1edde9e8b418ee
190a190a0fc82e0b
d8f70ec002dc0bd0
f32ede08ca302207
dacb01ce09d0d7fc
1211f512011d06ed
cfc4b1df33e7b10a
27f1020bc9093b11
300909dbfdf7eb1c
efe1fb05ee3927eb
f8fd10ee081bfa15
000bfb26f1f93226
ccdd15f320182cdd
0e26ede212f3fbe5
effe03cdf71ad92b
1cf5b1f9f42033d4
dde9f12208ed07ea
1bfdfbf4ee270749
3013d1d75ae909ff
213ef32907f04bea
d60b1fdc58d6031c
06fe063d0204dcf6
0fd9f5ec1af7ebf6
03e92e0def3722f3
d5e1dff40de5fbf1
e01cf2290bfae500
f1cc05db17f2e6e6
1ce6fd0ef9cc2c13
e9c708f913e3c628
1a22060f20044ffc
e5fb00cfdff1ef09
1cf4b1fcf52131d2
dcebf22307ec06ea
1bfcfbf4ef270a48
3112cfd959e509ff
15fee5e5e52d0e0e
06f3eadec3d4c5e0
f6f80f39251d24e4
0de3e8de21d11d15
2b2cb912de3930cb
e5c018f319eb0be0
34f23904ef0527ff
d5e20dfafd10fc24
03fe1f5cdb15002b
f90c12de3e0cebf5
0ce32617050b0817
05b9031927dde7e5
20e31521d0f131d7
cdf807192605cff9
de220b160ae61ce0
e3e822d6ebf40600
15fde4e6e62e0f0e
05f2e9dfc2d6c4e2
f6f91138261b23e3
0ce2e7df1fd01e14
29f6be01c12fe2f6
03f2dd04e12fe51c
30e40d1ce4241702
1fe10520f611f30e
d51b360be30d0507
dbec0c0306030dfb
100e0431f3d81b26
01edfde2f5ded2dd
12f7e81de72b19df
a8e925b236adf71d
11054646ea232208
e3c9dfd5ee1be836
2803ec10e21e33ff
f60b2c1d0ff2ca11
f42bfc13fd27281a
f6f5d6e7f3eaffea
29f4be03c331e1f7
03f2dd05e230e61d
2fe20e1ce5251701
1ee00620f612f40e
082df922ff052119
c80223e936020903
1413e4ecf3e7df02
d3f213fa33e1fd06
e41b3432c620d6e2
e13befd4edeebf10
0516e30c17190b09
bcf115da23f2ef2c
d80f1717f63630cc
c0f307ba0ad8c7f7
1cf719e7fe1137e8
2ee600bbf4060ee7
150c1a10dff30a13
0efac81d19f0c3f8
05f21005fe2a0fe5
ccc10af5d0e8cad5
0a2dfa22ff052118
c80422e836000903
1512e3edf2e8df03
d2f413f932dffd06
f805014509325d12
f820f1d629fefcfb
41f7121dec16f502
ecf20e0c0ddee2e1
f83258fbeb40fee2
ecc7f21dfe1cea1c
312cdc0f05135d08
ecd7e5ae291eec19
1517d4e817e8fef7
1a050ef323fcf327
28c9ebef111df523
f0e8f4afe6d1de05
f1020704130715fd
10fbffd425f80008
370f0b24dc4cfb01
d602f50022fde61b
f80503450a325e0e
f920efd629fcfcfc
40f5131cec17f503
ebf20e0b0cdde1e2
0842fdfac30a19ba
f7efde040cf6db0f
550bdc1ad6f624fd
dee9eadb18efd0ff
1b240a0b1e0606f8
fbfd0ec0ffe2e327
f328423ae01c1ceb
2d151bf7c5cf00f7
17da1bc3ecf6e2da
f5f21adbe4efe9ef
35fe243a02330fe2
e508ed1121f130f0
33fc0de0e62e53fe
f40e12b714dde3de
f20be423fbf02631
ebe6eedc05f4fbfb
0a42fdfac30d17b9
f6efde050cf5dc11
5508dd1bd6f724fc
ddebe8db17eed001
2614f12af8ee1108
c606dbe1facb0245
f42c330a0ee7f844
cd07ebf2fbf80e36
e825f930ee161de1
e6fed7fd0bfbc10e
0c10e4e0fb3414e3
e6f8404fe109fafa
e62d2b1914174417
010a04e036cbf1e7
0818f232b5f0030a
d3f0dddefed6e8d9
29ee1e1f004031c7
dbfdf5ce0bdff424
14fe0e28edfa0008
011d29ee13e8dd0a
2713f32af7ee1107
c608d9e2f8cb0545
f62d34080de7fa45
cd09eaf3fbf90f35
ee28261b1517fbe2
ddcfb911eecec30a
30fb1a2512eb38ed
1323edfceef3f503
2052dc09ad471ce7
09d31ae21f1ffe0c
04ee0c23f216e913
defafbe4fff2f8ce
24c6d72fadfe1bc3
d00002db09e5c803
1cf8d8021f162ed7
ed15dfededdaec01
0e2711110bf1eee7
f1f6d4fb0acfdce7
09f8ec1c2336ff0a
e1f6e2fd4604fa01
ef28271a1616fae2
dbd1ba13eccfc40c
30f91b2412ea37eb
1422edfdeef4f503
21f40801ae19ea08
dfd0d4ffd0ffb009
190cd62ec917283f
d20204d302dcdb04
2cef100e0a090feb
fd15fcf9fcf1e921
f5f5f9f9f52618f3
eacafdbde5f1efe1
eef164120314db33
d022170fe7e1ee37
18e63113fefb1ecf
cefdd2d70dff070c
082d0ef9e8160ca7
f8c233eb26def81d
1d1af428e6162003
1a00fff6e5e4e5f0
21f30801af1cea09
ddd2d400d001b00c
190bd830ca192a3d
d20403d301dcdb05
f40f0e4504e9dcfa
e8f9eae947e6c7fd
5402360adc3d2610
d5d3caf7fa18c232
160ffe27031b0914
f417e904dcf6e1fe
17d0f440fb02fd2d
db09f6e6099ffbe8
f003f900ddfb0fe0
d7082bec2c0de826
e909f107e74318d0
e2d4eefefedf01f0
02e70f224af813eb
03d4eb0ff3ea0d15
17e50a05e427ffb1
dccd01fcebf7c1f9
f40f104404e9dcfb
e8fae9e946e3c7ff
54ff3708de3e260f
d3d5caf9fb19c434
280209021e260903
251ff0ec24d0140e
fbf7dd34f21624e6
e126e1f522eee31e
eacbee2b08f21fdc
e82fe901fae9f1fd
02551ef5fe0301e7
f906eee113f31639
2741fa11de431b40
bd4512d3eeccddea
201d5640ec3302ef
dcd30904e61ee216
3c1a01fc0d07fade
d3ece8f90ccbe10f
ee3715eaedf72aee
e301fbdef40fd5ea
280109011f240903
271eefed22cf140e
faf7df35f31623e5
e327e1f621ede41f
fc2d2e0bed1a23f8
e6b3fb13dd97ce33
0df4f523cb5a01e0
e8f1f7d7f806d400
0b0c1924ca1807fb
c52803e6fdcee131
19fd09b4f1daf4cf
ea04dad6f006fefe
ef06fd0a2805dd2b
e70cf60321e6d616
210c233b03013709
9809e4f410fbfdfa
08e61c1d270f1716
08f40bd003ebede8
dc0f0ffefcf70fd6
d51f1be705ed0527
fd2d2f0aee1a23f6
e3b4fc13d998cf35
0df3f724ce5cffe0
e8f2f6d8f806d402
f8111401cd1418fe
e20c0bccfebaef07
0906202424350cff
e6f9c61307c2f3f6
f918e52821ed1fea
befa1af7fa08c5e4
13f12cdde32e28d4
0a2af2e729f0ece9
30105d24d804ff27
e203d3f5041ddd38
2d0aff1b1c102ae7
b6f61505cee3e90d
0cfd162edd27d90d
faf136ebf70cd15a
01012924f82ce8e9
0aff1812f5ff2723
f9111400ce1618fd
e20d09cbfcbaef08
0905212326340cff
e6fac61505c2f2f6
360cdbe512df1e03
d6fe030e2cf10b0a
2aeadaf1dd1423df
f6ee03effafffa1d
fef03f141f0c36c7
dd1ddae515feeade
20fa12f008f6fcf7
ebd8dbcf10e8f900
ed0be50a150be0fc
e9f5ee2433cbeb29
2b2d3452f537f424
f226a5f61bc6c6ea
e5fbf41a1c030faf
efe8ec03d6b70e00
2cf80b28131e2cce
fa1102b2f4ede105
370adae611df1e02
d6ff030e2bef0b0a
29e8d9f3de1521de
f6ef02eff9fffb1d
d3fa14231d221401
9c04f9f116f0021d
16101dd5d81c3be1
ce43bc0611c1c3fe
0b1bf91fe8ee21ce
ce0adbeff02aed15
260116e9200d0ceb
33fd18f2f7ce0401
03ff1bf8e7213bec
c0c6fd24f9041b27
3dff0f371a10ee0a
d00be9cbdfd0f9fd
f6111b34d807e1f5
fc18fdf3fcd7f9f7
d8f6c73fff0c1cda
e2f0d6f9f6dbf000
d3fc15231e211401
9c07f8f116ef031d
170f1cd4d91d39df
d145bc080ec1c301
f30a262c011fe9f8
caddc0f71806f7ec
4719f0ff05e410e7
dd1de537df22d6f8
11e91601340933ea
12abf6090ed9d422
28e71223031c21eb
d336edeef3012e08
f51ff92ef60a26de
e30dd2e7e2b9dd06
19f0d91fe30bd805
0c02d6e8ebff150f
2ddce7f4f032f5d8
fa17bfde0ee6cd2f
20ee0910dc6605ee
0cda18edfbe4d604
f30b282b021fe8f9
c9dfc0f91805f6ec
4817ef0004e40fe6
de1fe738e124d6f9
20de162efc1503e5
18cfe51209cf020b
36103e0af512ded7
0e07e5ea19ddf5f7
31f41d06ff232403
d4021220dfecca58
221a061333b30bce
daf0e8e204d813f9
fcd2ee0e33e92de3
c748f6e1fed7dfed
f80ce30aff2fff11
f4e40826edbcfd0b
f3042211dffa1dd9
e314f5efefd6e836
171217f0caf41224
e809c6a3ffdaff01
1edd182dfd1502e5
16cee51307cf020b
360e3e08f612dcd8
0e07e4eb17ddf5f7
fe15dbfc1d121713
03042c05d8ccd031
fce02451dc150bdb
a1f6def1d9e3cc1c
01dfe9f50f1cfad6
e80ae810efdbdc20
de2b331c0637f3d4
03e70eecfe16fb25
dcd80f0a211d11ec
d011ff1a0700f2f8
000f2befe92df8d1
b1e618f307e5d9ea
38de4b32ebfc0fe8
da37e7e80e140701
360917fbf3170b19
eeeca9dc0af228ef
ff15dbfd1e111812
03042c03d7cdd233
fbe12750dd160adb
a1fadef2d8e4cd1e
4dd80d0ec62206e0
13f3edab15f9f20f
11f72225fb0ae3c6
e8fe1ee9ec100b15
08fc2fea3d26f405
e3f7e71e21081119
2599ecf3f7261aea
dbd7f7f30dbffffb
f326281d1c0bf6d8
e7f9001deafdd2eb
02eb21f2f91718f5
ebd9abfbf4cee125
021905301c061406
f004d110c7d9f50b
feaef40dfe04420b
bded10d908e8f23b
4cd50e0dc72405e0
12f2eaab15f9f20f
11f72324fc0ae1c7
e8fe1de8ed100c15
022f1415f413f2f7
e934fdfccdfdfa24
23db2f0f37292802
ebe5fbd11c22e904
311405d92b09dbec
e7dde6c11f12ed0a
32f1190bd60706f9
e2f901ea0df216fd
35e5f5ce001b01e0
141207d0e7dbfa4f
1b002fdefe5bd4ec
e7fabeefe7ebca2b
15cc0f103df850cb
021c2306fce001f3
04fd3827db3933f9
16fde10b09e602f4
042f1514f514f2f8
eb35fdfccdfffb24
21da300d38272800
eae6fad11d21ea05
40c8f42f1437e9ed
1c15010801e2ed26
1dec5125f4e918e7
de33f30e2610e217
ec0807ea1325f821
050d1de01dfc0a17
28eb3e39fd09fdeb
ec19eeebdacd1f48
2134f3de19f5e70c
ef00eb1d05f0f826
0f45112417ef1ef3
ea0923dd20c2cd1d
2603ecf712252905
e110d1e9f1ecd01e
f4f819dc2a2df1f1
d5fe8af4e5eff305
3ec6f52f1636e8ee
1d14010800e2ef26
1deb5322f3e918e6
e035f40f270fe318
2f063514ee22ff01
0f13d8edf407f50f
1a062f07cfd81bce
d2ffecf6d7ffe324
0ae734fff32e15ac
f5dcfd09ddfce704
fd111be508f5eafc
f719ff10d7f513dd
24c91ddeeffc39e7
01b3d9e1dfe21107
1f08cb12ea58f7ea
e32bc8a8d8c7f41c
1fc20900210ed0dd
e00611ec21e60d3d
01f60d1e0923420a
ec1d0d16e5e6f1ee
2f043612ef230001
1013d7eff408f610
1b052f05cdd919cd
d201ebf6d700e425
172305fac90f25b0
f8b6f9fbeff6210a
25d9f8ee381f34f1
e6efbff4f4bee2dc
1b0e3800540806ca
182ff41fede9ee1f
18e6064beef02ef6
0e17f8e8ca1a12f7
06eb21edf1200bf8
e92600d306e30320
f6e85010fa14f1d0
ceefd833f10df225
0c0229f1f63a07ec
e81116e722f613fe
33bc002d0f3b0bf4
daff09f7f3021d03
192205faca1122af
f6b6f8fbeff62109
24d8f7ee391d33ef
e5f0bef6f2bfe1dd
37c902fd441905f1
0220ec371c0a37ea
040705d621060ed2
efe3f2dffecde311
1efc2722245bfbcb
f2f2bcd52500022d
f7f91b1ec91cf1d5
de0ff2fcebfefae5
1113fa07310e07e4
0a06cd0ffbd90b35
341c2bfceff1561e
f6f5ecdec4e00209
1f06f7f8f01cffea
d836f8fae618eede
18c7031324f532af
0d2be9f11bd81a17
35c701fd451604f1
0320ee371d0936e8
040703d621050dd2
eee4f1e0fccee313
29001010f8f73fd5
1b00fde2d8db27fa
15d1d106ce2a1ed6
f01df3f7f5cbef0d
592e19dc02191bf7
0e06eff9e8130325
350321310a42d4fa
f015b9f8e00a2b31
cdc81ee231f223cf
fe1fb40810e7fe27
041f42cbe3022cf1
db032402f0ef020c
12d61b001eedfcf1
12feede3f6e5eeda
19fb1b1c172313f4
b60f0ee7e4e3261b
29ff110ff8f73ed3
1bfffce2d7dd27f9
13d0d108d02b1cd5
f11df3f8f3ccef0e
