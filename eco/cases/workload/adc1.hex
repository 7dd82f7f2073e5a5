31f8212ef11542ed
dd18e1edf403cc18
0916f60efbec3eef
e5f0d4e91e00ee0f
f6fc10e9e8350bf2
f1ef05d50fdfeb27
f2f5c6ffe4f8fb01
ac02cbf6cfd4f2e3
1b0433350ee8e4ee
c4fd11e618ca0f25
eb40401ee505f12d
da0300e3f9eeede6
07f8eb201cecedfc
2cf4db0001d4f719
1332ec1ad4283dce
0dfaff0905cfecfd
0a2bf2121703001e
d9f3e4c2fe981129
071c07330a30ef05
c71526da142ce631
45db0ff3e12324e9
e7d3d3c60d07e94e
1320dc14fdd7e9e7
fdcbdff31beef1bf
22f81d2203343ffb
e002e0f9250bdce8
15f50eec02283801
36e504bff202e8d2
17cfe7f4011514eb
ceebfee323e0ed1f
f70015ed041319e3
09fe010709cfed04
0b2ef811110a031e
e1f0ecc402971524
041f0a2d0a36f903
efeeef0415d6f444
4351d722013924eb
07d706f936cae8f7
0ffb2bfaf8160417
f02610e9e3ffd94d
19e02c30ed4d2602
f5def409090f15e6
29f20f0b07fc2c17
cefef6ecfefce8fd
1dffe2f8ecd30ec7
deeaf3c0100edd0c
26f3260b0bf3130c
471af7ec0bc3f412
e7191d120331df4e
dbe421c627d4d329
13190e0706051500
f5e5f2fc16d3ee42
3451d529024021f0
09db06f738d4e6f5
0ffa28f9f5180a1c
dfdf052ffaeef71a
3c02f44bf4035bf2
f22d1f19f32dfb05
09f1eee3fc282e08
e0c9ead6ecd6b6fc
fc29090d1808fdfc
23fec7c1030de706
19202e21fa06ef22
f0f103c6f8e69208
f5fefd1cd843f7e9
d912f30735f2e627
1d0e3115e7fef1e8
11ec12f4fbf5ec0d
2433e7dfe600f50c
ee1106be19e5f608
4803133fdd46f6fa
e4e30930f7f1f515
3c03ef4bee035af5
f0271c1af132f9fa
08f0f9e3fc273108
caeaf8d612fbc50e
3ae60b0fed140af9
b2d20fc7260ccadb
1ff60e480515edc6
ddf0dc1031b00b04
2a07e7191a2f3ce9
0df523fff0ebf2fe
1d2525e5e4f615dc
10ebe60fdc29fe22
17f53d21f93605f1
08d8f8f612ea0501
04ff0127dae54d20
02f70ccb1aeee8ff
f9b8eb16000913db
dbe31709fce405d5
d733181ce41a192a
cae4ffd616f8c305
34e70609e90e0bfc
b8cf17cd220bd0d2
21fa0b4b0818f5c0
14f4f1e5f9cbec09
270b2c07e6fafc38
fcea0212f9e123fe
1216e7fada032306
e1dec0e443f00b0c
2ce11c2ffb1d0de5
f6b7f3f607f6f014
1318ea08f02f2eea
f71501fcfefff10f
f3cdf9f60dfa0a04
0c0336d2f3f31cf4
1908281100165c18
d41c14e506e5a328
2760cd34d824280a
01fdfc05092808f3
1a131558de1332d4
1defefe4fcc9f802
230d3009e0f9f93a
f8e3041affe225fa
1112ecfdd9fe2708
f2eedbd7fcd0b7e9
0529351f0849e5f8
2d19f9e4dcf0f203
25091634dce22ff3
edf9f0faf11821fa
e939e30df6051fec
10f0bfde11e1dcee
28191b14dd3926fa
f1e11ef01ae92a34
2212ef2ee72825e1
0bd52ae80bf2f2f5
3bd4143608f32925
cefb0ee94312050e
1cedd7d9f13a4318
ec260c0ff10cfd10
0d3ef702ddf32ff7
f4edded702ccc0e3
01323023fe4ae4fc
2a18f9e8e0efee0a
250a0a2fe1e127f6
f7261adb1ecf091d
db3748d60df6f524
c6e4d6cd0de810f2
04f02b5631fc1bf0
181a33de2d0be230
0d3adbf3efeb30db
e9e1fcde14c6dce4
1efe1111170b47f6
dee80502ecf0d4f1
19fce530dee50926
c7e7f71b0c0fe702
f9f00c1cbe1b1212
e9efe7ec3ecf05f7
1917df11ec133bcb
03e422e220caf4df
1c1f0e20060ef200
f8211ed41bcf0220
d63153d308faf820
ccdbdacc0ce70ef6
06ee245237fd1cf0
f0fff9dcf6fee1ee
1fefe22dfb24531a
f1cae1eb0407e6ef
05c7161af4234031
f50a20191b04e825
1c0308fae41030f2
f8e6e9b919e119e2
2e3016fde714f6e3
c4e615ebe80fb410
d61713f120010ef4
10fc14d615f12800
16fff909151be734
ee1a05cb2b2a2b34
ee460735d2492007
08cc2b0620edd215
27170015d3250fef
f3fdfee1f8fce7f3
2befe134f8264d1c
eec2e3ef0809ddeb
0ec91511f2234139
efff30e3f9d6e5d8
0e45fee7dc04f2f8
dda2eea91cfcec15
e7f2fb20e803f3d0
e40df3f21d16d907
0f1d2d3ac61e1be7
dbeff2f0f600d4e7
e61406eaee000ed7
01f40dfd1ebff1eb
fbd0b94fcf22fdf6
dff0ff0719e4e3ea
07f0f6db2128140a
ade94ec1fae1dc14
16212e1c13fe280f
080fece22822e0f5
f5242e0705f7112d
edf52fedffd8e3d1
1242fbeddf01f4f9
e6a2ebb51bf5ef13
f0f1fc1cf109f1d2
0ee0dcf30215dd23
ddd7eb390f13f10b
e7f20bf014c2050d
102f0441e7ebea02
f503f8ee22f6dc08
1006fbf3fcf1291a
eed513c248f921df
36f81821f1e423f7
d9e414fc110aebde
140ff2eb1c05fdea
0312f60218eff31b
03f7dcf819224512
ffdf29cc08f995dc
ffe11e38eb2041f2
dd94f9f439fd0ffd
1c2a0100e36b04ff
0fdcd4f8060fdf24
e0dee53b110df10b
f2f209f71dc10c0c
15310448f2e6e90b
dc08d7f4ffe1b9f1
031a500fdefd0de8
0b39f4db07cd0822
1e3017d8fbec3f19
04f6f5e910ebfcd8
0d39171fdafbfb2b
dce0091b1c000620
1d0d153ac7132af5
f00229e9f3e6d50e
2b27f50dfc121409
30dc3efe0b34f508
f641ee28131c2a04
ed281fdf0dfbf2de
e7cdc80715161515
0bcff8de21d814f6
4a35d830c61a15f8
d408dbf10be7adef
071e4e10dcf30de3
0437f7e309c70522
1e3718d9f3f5421a
04c5ef0b07fdce24
f408fb0c1a1b111d
eeec0dd62ed2c718
172ddc2802ef2c16
c6c6fed10e0233f8
1cefdc1921ed070b
c700f2f80ac6230e
ed02f816fe3428f4
29cd09c04a06f305
0efbf714cb0bfef5
15fef21b4ef5d6dd
ea01e226d8362615
dccbbff017f3dde9
0609f0df0e061afd
e41611c0e0f3dfc3
13270105cbccf3e5
06cdeb0a03fdcc1e
f103f7071e1c1225
e9ee12d52bd6c618
1133d61f04ee2d11
e9ed3ffa0b03cf07
3914f309ffddf513
d9e720b3070bcffe
25ef0509e80e13c6
0deb0cdd06c2ef20
fa0513f6aac6f225
06d2fcfe1cd5c1f4
f40b17380d003338
eb0108f50cccf9d4
eb10facdff29042b
18d2f5f609ced8bb
3414e42dc5f91edc
e7dd15f5010d0631
def811fc002609f3
ccf7f6d21b1fef20
e1170532d51af31c
ede946f9130ac308
3b18f40407d5f915
dde31fba0608d7fa
28ed020ee80a13c7
c3e9d11af6f7cff0
0aee1c21e4fa27da
000124f417eacce2
f1051d29bfe9e3e1
18f1060d07ff050e
fe36fd2903010b07
19f9ecfafce205e2
e60bf33fd516fc31
e1ea34c211dbe316
34041336e1440a36
b5f2082117fbb805
0b1e05e9eafe0f2b
ffbf38d917ed050e
290ce10ec5ec49fa
2e02f9dad31ad0fc
0f40dbfbf104ce12
cbdfd813fbf4cef1
07f11b1de7f92edc
fc0a24f41af2cadc
f0071a2abdeae3e0
e810f3dd3ae5dd23
020cfa0cdb0d0fef
06c346c136edf1f8
1aeedaeff7022a03
fcf80604f2ece8fd
02deeb11f31e46f1
eacbd4adef19ef13
151d0e12c7080c2b
efe3edef35d9f507
060b272d18ee3e3d
39cf19fc07d9f2d0
f6160d1b100e111b
f3e625e3e128f12d
0326f5f0df4ff20c
07d24020331ff7c1
360c101bd5dfe908
e10ef4dc34e8e322
0912f912db0a0ced
02c54bc337edecfe
19efdcf3f603280c
1bfb1facffe9e4c9
071bea36001e071a
dde0352a08dc2dd8
2af1d6f8bc221b06
ff131bbc0a0f131c
410e1e0c0f2f5406
2ff2e1f513021ada
f711de1fc301f1ed
fcdfebcc00ede904
022af6f7e2092100
19b10be90fdfbf0f
0bf51c06fd20feec
f9e8090eff3ae3dd
11030c0bffee1715
16031301501eb801
3142f603dde71a16
19fa21a705e7e2c3
0e1ae23b051a0718
e8d936270ee12ada
31f0d5fac01b1b03
cff5f4fc25e9f1e7
f2130710e3f72402
ebe72fe6240ee73d
131a0cf5173024ff
27def4ec37f5fa11
1d14ef352d3112fb
e30328d80c2bf1fc
e535ed0dcac2201a
f9d50bfe162601f0
4e3ef411f93a3348
fef8c6b5eade0bdb
ebf40126d2f32623
f4f20e0325fd05e7
efef1c2cfa0aeeef
dd00390e23f5f6f8
b91cafecc81f2918
cef8f3fe29ecede7
f40f050ce3fa2202
ebe82ee92a11e73a
19220bf914332d03
f9f23d0bf8eb06f1
f21bf458c9f32627
c71f130d01e6eee8
1733e90be90ff0f9
12eff8d1dd0fe407
05fc2124e60349e8
0edee7d20201fdf2
dd26ea08ff010242
fe290034e6f2f12a
050bebe6f91b25da
1ff415b3330c0904
3315011be3291946
ecb118be3612ec02
1823ff03ca1c2af0
15feff0730010ede
0c53d4fdd6dd2731
fbf24114fbe8fcf5
f018eb50c3ea1d2d
c81e100a02e4f6e9
1235ea0fe710eef9
f5f04f0ff80c0c02
391edb3bd3df02f6
00e320f2252def0c
ed27033c025cea04
120e0af2223cf3f4
01fd1f04d5fbfd32
f0fb0ed632bbe4fa
f102f830db1a18fc
0dc30bf5e60ecf38
0245ef0617025519
f5f1d3131216f1db
e4dcdb20fbfd2e31
d19b15f841f0eadd
0eef03e7da0e0a2b
0beafff304fb0ffc
f201f020f715f717
f5f04b12f70c0407
3a22df34d9dc03f6
02e221f62430ed09
ef26fc3cfe58ecfc
dfe4fac409da02ee
e5f3f70addfd0e26
13071c012c1ad9ec
09fff1e6d1d5e5d8
020916db131ee9c8
ff2cbe32e6091b17
f30bfc1e07fdfe36
ee30f7172802fb11
eff4fc0cf3da20ee
1d1bdf09ee39eb04
fcd6ecb82802ccbb
ec210125f708ff20
191017dc11f4f205
fd2c1adec5f3fd3b
cccd32d81a018916
ed34f6f8effa3ffc
dce4ffc10fd708f5
e1f4f00ae0fb0726
13111e0d2c20d6e6
0f02f3e8d0ccecd6
1ac9f4f3f906f9c1
ffff07170c2d1905
0fe413ec0010d6f6
dc3e0a2901220e20
ea0fe90243f028fc
f1f20d11e8f0df0d
f3e10ce63125e3f3
3b270519f2e61415
f8f639d626acfde4
3423c1be08040bf8
d5ff140130eae7df
dfecf84823db2645
f5d405f55a0fec13
1224f3fe07e62bf1
27ee24e3271cf21c
cf1cd509dc121ef9
19d4f9f2f5fffcc2
03fd0f1c06341ffe
06e515f70b0bcff4
db410a2dfa240d28
f5e1360ff3ff03d5
e533d653d81b011c
12d9f1b913ca00b7
220ff207cafc492d
fbf3dcec192625c9
e61af125d212e4fd
ef161f04e741a8fc
122cd806bdef2c1d
ebae1f0706ecdbe9
f9f0e414f010ff28
11df0ddaf6231b26
f409fee0d8e60e02
f7f119f6190cf904
1defe31cf9fd1af1
02e9f2201bd9e4fb
dd0a0411eb1d14dc
f9e53111eff809d5
e63bd54ddb18fe11
0ee0eec215cafdbc
2014e906d1fa4d2e
f3dc2dabe1151019
f515df02dbd52b53
14d20d050a05c4f8
e4fe0926dc16021b
e5050bf43e10f0f0
da01d5e4cbe3fd09
f0f1e120ef0cdfeb
0402d5f0f1100f3c
21060c00100a05fd
d405fb51bb1610ff
e9c400d1300821f2
0021ed1cf72d24eb
d0e91ecefd05d0fd
2208b7eded090ccb
e2db01e93cf111d5
df2a1bef30021342
fedb36b7da10071b
f21ee001e4cb3058
1ddb08081002ccf3
e602042ee00aff1c
01f4d5e3fce9faca
aa05b4fe121d153a
24cd08ff08d5f32b
00eec90ffaf52f14
ec06d7c41e47d5cc
ef2ef30bfffff32d
d9e408094616e5f2
20fd0305e413020f
3edf10dc261724f6
1d15ed11d3c60901
0bfa39e1050bf9e9
f201fb17d3ef0121
e3da24ed190ecc1e
d021bffcd0441f19
d8caf60b10f6e0f4
1a20fde80804fddf
06f8d5e1fbee00cf
ae06b1f9161c073f
22d308000fd5f62c
f8f2cb0cf9ea2d0d
05f901e103f6ec03
043cc1f8a1ceedfa
f9e32d121e0a0dec
143019d0f91d04e5
22e502292410e3d4
360410f2da01f638
0bf82bb0ffcebce5
140ec105f1e62a22
efeaeece1a27fafc
daf82f15c209cc10
fcfe35f00405e6f4
e7fb0014f8121f19
fcf01ec61a01d5f0
d913f91dd3240df9
13d3fa00d83fe7f2
e20fa61d04ff0e38
05f10ee0fcf5e9f9
0438c1efa6cfe8f0
f7e62d1b1e0d0ef5
0d2e19d7f82006e1
05dbf80a0afcfde1
1225090dfb092641
f2ed19dc07cf00ae
2113001cf1da1e0f
d2e3fc061616f1cd
f118ed0a25d60ecd
fa0fd70d13e50625
b120d62bb91d0327
0cf5fbe41c0df6e7
e9d3051e17f8d9fe
ea1b48d71f22bed6
cd3eddf9c8080407
fad603f60f151fe1
0d14b9d5d1162c23
10e910f12f14e204
e82cb301dedc0eec
06defc07040205dc
132b090e020a1b41
edeb1edc0dd005b9
241a051af3dd2712
13e022d22925faf0
1e16132c11d6133f
5bd5321f1139be05
06e002fdb9f21300
f2d13fef1cfa19ed
4811ee10fafde903
0cd72d0b4848d511
0d0edbfbf0062313
071205f71ef50109
cafde5600debf812
0fcd1d17f1d6d5cf
141803ddf91d111c
21cff8dcfde6fcf4
f12ee7e8db081519
f00d0ae4f6e61afb
ef1e0a12b9fcf130
12e823d72826f9ea
1a1a0b2816cf0e41
5fe02522093cbe01
0add05f1bfe8180a
e81706062509feb1
e105d907a8f21809
f5e2f40916c7ef03
ed270a300be910f0
00d54004050f3fb4
f412fa2ce5e415ae
11e40a02ea22e8d6
f0eeecefe7d0f63c
f9e6e4ffde13edf3
0219d822dbd80f2f
000c1ffb0f1df8c9
e41bdbd30f1b0c1f
f6de05141e0cfd0a
e72ccb2ad74924fd
13cd23dd2bedc212
f9fcfb2ed7e6ec11
e81205071d0806a6
e3fade01acee160e
f9e4f9111ec0ed08
e92508360df315e7
08c7561a13fde5e2
fa0af3c3dbc417eb
3e13fde00cfa0419
0c391ee3c4b82412
28f60e0b0d1cf8c8
ec1dc41be818f33f
d7ff50ec1c2eedca
4a21f50d19030117
0fe201d423f5e504
c5fcd6091407181d
fbb524c4f50906f7
071bfdfaeb020eee
1cfdf2c524ef1507
dcf3fcd7010efa0a
d6f815d61405e5d6
e5060506d8fbe936
0bc1552213fdeae6
f704f8cbddc71aef
410f02de0afb091b
093a16e7c0bc2518
3ded14e73c0df6f3
e11e0e26d9f9e02f
ffef17b1d02b1303
ed2ef32a00f3361e
f0bb22000418d6e8
20e30100de211a2b
f40441f52221f5d5
d40e19f3e903eb0a
101fd5160b17f0f7
07fdaf06e2fd2643
e5ccfd030efaf109
c447d9dcd5f8fb1c
f9e73c170ce21328
033ef819bdefd13c
15042c0112fade05
f7f205e219dc20fe
38ee18e53d17f5f7
de1c092ad9f8e82c
fdee15add22d1306
e92be82b0df33822
f50f0313f331fad0
d942eb12f2f50318
e3f1eeed3bf1d4ea
2125d010cee8270a
2bce15061f2b12fd
f4dd04121feb0336
18e946dc1ee5ffe8
eb0ff010e738e026
160420f605d6301e
e72112312c090b25
18f5160f140f02f5
d757f512febe210d
f9332c132504ebcc
fdedbf09efc41909
15d1070043dde107
2b08f4d2fed40326
f80ffe16ec2affd2
d53eef0df6eef916
e9eceae73df8d9e9
1e20cd0dcedf260d
2006daf631d406eb
104405f6e4eb2917
0209f308f7e5dcff
4d0bd429e900dd0a
08df24151c121603
e40bc60614f10b39
1deb39faf2ceedfa
edf5ddebb4fb0505
1be61e191f2dfacd
0018e1e2ede81623
37f212ce0d271ecb
00011deafbe11329
09c9322fcafef60c
f6f0fa00eee7fa2a
23f72fc74bf9ead5
f122eb3eecbefac1
1c0ae0f42cd50ce8
074a02f8e0ea2720
0107f104f7dedbff
4d16d323e301de05
08d23e1736efeef0
df0300eef621f221
f8dd1ee60efcf6f9
fb35ec12ffcb4310
f92debf73f21fac5
09f114172ad91afc
0f2723fcf3ea03db
e51fd92ed80bcf4d
1b13f9230e1ae209
1315df0bcffb26f0
12e52a0b00102108
df14ece4dcd20841
d71a28eb01024601
f30c050001cdef27
39ba1f1a3a04f2e5
c151eb030dfc1d00
05d0331835f7f0f7
e1fe00eff51ef226
fbdd25e813fafafb
fe38ec1106cd3c10
13d113f7172ff1d1
d00a961fe9f9e832
06f019022934dccd
d83ced10df0a0210
16c4ead216f2def5
2be2f801dce7f931
29f126061a1316ba
3618e207ded3f125
08f013dde5fd11f9
1af4fdf8d907fbe4
12eb2cfee0f5e1fc
a51be2080de7fae8
29bfd63319f11f06
edf0ddfad8e5f729
0204250af229e401
07d920e3f61d171f
12c80ffd1737f2d2
ce03961beff8e434
02f515102234e4d0
d33be50fda05fe06
09e011f3f804f0c3
f520b9f517f2cbe3
18ca19ca07140bf9
ff30f03613f60cfc
08084b313806cee5
fefad60f08dc123e
fb27fb0fff03ff00
1d1103e3ec0d1225
351afed62cf93d15
e310dba929f9223c
260b1409f405f906
0b2e1320cfd5ebf1
151d18f72b3203f6
ed16fbdac30bf620
0dca17f6280e08e6
f02cf419e1d62a50
0fe30efafc02f0c0
f21dbcee12f8c7df
24c717c4ff0e0df6
f52cf03816f409ff
2717f8f4e40901d3
de48eaf01e16fb0e
17dd21fb283e1403
f2e9ed26c1e8fd0e
290afefd4101cbe1
e0f1e3e3e5e30e2a
091135061324f21a
e831fbededcc0942
40bf0f132c0801e4
dddfdb3614451212
f0d0fa0b15150ec5
f12bd9160bc7e91e
c008e211f5fd35f2
f9109f0df100ea23
e6f2f51817f7e921
e507d9f207cd2204
2718edf3e00806d8
dd44eaf41a150106
18d821f722421c05
f3edf124bfe5fb0f
1de5130f3ee11619
e3f8ee03030a3e28
23bd0c28df40f022
f120f4adf4ead624
d6c412e62a27f1ee
af14c407d822de2e
1e04ea120d32f709
06f0dc04ddf8f91b
161814e72f1be1b5
2b02f00af5d8f032
fe222f0ee8cbe70d
fafde7f6fb081033
00f702fd1b4501e9
f212e7120be0dffb
37d31ce7dd241ceb
e516d921e2f01121
1fe00f093ee01020
e0f6f303fe13382b
28b91228d634ec1e
f11bf2b2fbebd51e
c6e61bf9f5de2acd
f909cc07fc0e2c2d
240de350101234ce
c81bd9f4dde3ce04
f8123f092f2333ec
e1edee0a191b18fc
180445db051df71a
e6f3fde606dbf43b
14be1a021af21700
0115e41bdddc2c2a
0fd510f02e3e00d2
f10cf0d920cb380a
2614f30d1013e51b
ef17e832d416f249
16ddff0b160ce910
d72ff73116e7f60f
c5df18fdf6df2fd4
f601cd01fa0f2629
260fe0520b1731d2
c118d5f3e1e1d1fe
1b33f70ff619fae2
e4fcedededfbf4ee
2803f4fef9f1d528
f908f61f27f51312
37d22b25fc2b1bce
2305d70af6cc0937
13e4000bfa380b06
e0f4ea2bc6e8d517
ffe9552e31f2ecde
0b1a040dea14f80d
180f0c0e2c20c9ca
092adf080202fc1a
00f0201cfed500ba
aa08b62dbdf3f9f9
f3ddfe00183404ff
d4111adb18d8b51c
1227f510f217f5e7
df02f1edf302f4ed
2806f600f8f6d92b
f607f3232ff2150c
fd2a14e9ebfe01e6
1916f31ff3dc2132
002a02da28f434e2
fc0412d9ddedd2f6
e9f80316012fe40b
f92000fde7eaee0e
541f3713f1f2deec
0931ae0ce8e0fb2c
5bc90bff271bfcf2
e82f3911c4f13013
fef73220180c1dbd
ec0ce005210703f6
1af03f030b3513f3
eb35cae608fa2118
05011732d8fd391b
caf6f0f0dee1df29
ff2b10eeeafbfbe8
1b13f11ff7de1f36
f72608d62cf536e1
fd010fdadfe7d7f7
df1638f00c0d370a
c4b9c4c2e8e9edda
1416fbfef92112e8
cb36debdd4d41703
0ec0d61dea110df0
06f3e6f00fd10416
2df517020ff4fcdb
d905cd08d9e7f0f8
1ee5f7e631211f00
ee16ecf7041b222d
1309210de0f3ecc7
fe171911b6d1e631
1cee28eee71cdadc
3942c7ff02e2fe07
20f91000e4142ad6
eaf10320f105032a
e4133af00d0d3911
c8bbc3bae4eaf5d4
1216f8f8f51413e8
c236e8bdd9d61901
0e0c31f7ec380fed
1fead2df16ecfa1a
1c1507f2350af4de
f9fee3211ced200b
29db231b062f01ec
2328cefbe902e72f
e8adfef0f44a0020
020801da030df612
1c050ad7ee0309ef
c1f12619f1f5ea35
27e805f44f56fdfa
02e500cd1111eb25
351d33090cf93ba5
eb1eeeeddde2f6e7
28d92d1007d7f607
d4fef5ccdccf0a07
150e2af8eb330def
1feacfe11beef41a
201507ef340af2dc
fcfbdc161fef250e
1ce2142df41537b4
f235e718ed1c3e27
06f20f2cec4f2df2
0110e4e332e1f2f5
3f22fb08f20fefcc
e6efc712e003fe29
efdc100e221924c0
f1abedf7eb1ded08
0c0af20d0619dce6
cf10bc0cf4eed619
200231fbf6080a2f
dc40e3e915f7d1dd
06edf9e51626f303
e60311edb1d60df5
16e601070029bfe0
f509ed0ffdedd514
1fde182ef41943b5
f02ee811e21a3927
05f61231e84a31e6
040be1db2ae2f6f9
2022eaf809e91af2
0522ed0bcae9f036
18e9d5e92115ebd5
c40bf7df27dcf3f4
eedf5029f73513ee
dd2baaf5c9e8320e
1602f1fe1637fed9
18f705f5f0f204f3
39c2fdd6ed33ffd8
edf9d10908e818cd
071ada25f6152cd1
f20cd309e30bf216
ed1950261cf8f701
caf7adf51014c62d
1707fd22e910250a
f119f2eafff7ec2d
1e1ceff80ce517f4
0728f304cdebeb34
1bedd4e51d24f2d3
c209fbe126d9eff6
13c33ae30c1df3f3
f8d7efd8c4fee658
ecfb35fcfc04e7da
f50a01d321c0ff07
592e0e18251c0218
f910d1baebe2c50a
ebde442215f81906
b1da0b1ce6e8d406
1adceeece81fedf1
bd03ee13c8e4fd03
1be80117001509ef
e3160aeeffd62134
0afef420edf90ab8
ff0211270bf4c2f5
0bf540e60bf71108
1604e6d831e5f910
14c635e20f20ebee
f3dbf2d5c5f7e45b
ec003301f5ffdfd5
fb0a09d52ccbf905
22ff542126f9c9c9
ffdcdfeae7eee416
d5df2af9db08d205
fbfbf0fc13e8ef37
21f729060c4e24e9
cff00ffec804eef9
10ecf705070417fe
0435d500f0edeae9
10d1fbe50bf60214
c83000c9e900e13d
f85a032cd3641df6
b4081ef701c4d91c
f2fa0d0c1014eef2
b904eaf40512dc1b
2c0e2004edfd15d7
12fefefdf7de09fe
26004e2429f1d2c5
fedbdde7e6e9e61a
d2e42afdd70acc01
fafaf0fb18e6ed36
4c0d531eb91b3a0a
0afafe00f6e90e1a
201a0b01053dff0c
0a08dc190db3f0dc
d9e80e2dea1d38d3
a1fef1e102fcdb12
fbdc273dfa24f4e7
ed23e5f3fafef2fc
01fe0211f80af412
dc1a030120d7fb17
2028fff131ec2983
1809f10eed21f034
0509213b1a3b0af8
dfe6f4feea090006
30fd112c230fe9e6
cc120c15d7fe04f2
4b0a491abb103919
0efbfe04f8ed0a22
171b0f02003b0316
0a09dc150cb4eee5
12de02d5292a0534
def0e7dafdc5e8f5
46cc3715f0dc39e9
fcedd1c602fc3811
291bf6071af4ffdd
f8ef01061cf3cf00
040f1d05fbeaba0a
bdda28ee16fae722
2bf30733fe430fe0
da14ec15b8cee825
20d233eed21a06df
08f0e6000cf3e22e
1ad10dfbed4025f3
fffbe0c3dcebf8fe
df02172af3141aec
02f308f9eeedd72b
0fe302d225240436
e4ebe9d703c0e6f1
44d4351aecd835ee
00edd6c200053c18
451f1717050f0fc0
dcccf0f916f707ee
f90a10ee47060efe
cd37cae321e3050c
0de9031d372a1dd9
fc3dfb1020fbfdf1
eef51c09f8050602
e9fae6e030e4f1ee
f9fd2bfde701111f
f1f5b7f8e7e3e04d
f9fbe8fd280febb0
d30afff21cee0502
7900231c26412b09
04d30bea05ceee42
02fd142af40f1c09
f7f632f204fad123
441e1414001814bf
ddcff6fd1def04ef
f50c0eeb4b0c0b08
c836cbde20e5ff0d
2ee93d0dedfc46e4
c1fc010811d6e3eb
420bfa1ce91f25f1
0d1be1bad0f7e720
23df261a052e0c0d
14ea1c0bd1d1ed33
1e2e2c233f3702c1
07ea101e3008ef20
25110c31e0eff7cc
f1002a1b00d60ef2
f7263b0d03dc3601
fcfcdcedf3eae817
faf529effb46efda
bf29f8c104d0d3dc
14f9fc00e8edf30c
fe1cf6f30d012311
2ded3814edfb50e9
c3f7040c11d8f0e9
4209f825e9232af6
1016e7c2cbf6f21c
25e5fe31ef034df0
dcf4f6ccedf02f45
37f7faeeeb38e4e3
f917141a0acf3d1c
02260af0053b2bed
ef00fef705ea061f
10daf212f9f600fe
da05c1edd516ec03
3e1f1af9ee2826f7
f720fcffe6ecdf13
ea2f1d31f13b0204
ef28fdd9fbedf731
0fec2434e1045216
0104ea08ecfcbad6
31133928eafdc6f4
07c50a05edf2affd
29edf836ec0152f2
d7f1f8d9f3ea2e42
34fffdf4eb3be7e2
fb1a111315d03e20
dbeae7221b2604ff
d1fcdbfd04f60d04
33f203e7e6fef5e4
e2e2d3ed07c0cf3a
4c04f005ff1d14c5
fad71017f2d535f7
3b00232af427dc0d
06101ee308f3fb10
22030b31f3f51cec
191a01fbe8def90c
02ef2deef51045d8
f0ddabd5f6fcf8bb
ffeff534071e4fe7
d3b107050217c736
27ed111ff9f90f13
0016eeda0fcff0ea
dce2e31f1a2b0801
d6f3dafd02f60f10
2ef3fee4e7fcebe4
e1e1d0e501bed242
e9f4ed2d2e10f9e8
d70724ba01e0e73f
fd0709f32a14e5fd
a9c4dce712e5cecf
3ebb1701190503f7
f234b522f6e3001a
f8050e10ee3efeef
f411e0c01b05de27
1c40240be6fff7d5
f5f9eeefe5dee809
1a1f0d07fb0e2206
fcee03e84516041a
f7f7ea070a2331ed
f60ed7262ac5c4f7
faf6ee2fe9100304
bfcdf5e5ef03f1e6
e7f2ed2c2f14f3e6
da0527ba05dde53d
020802ee2819f104
a8c4e0e812e9d0d1
d9e6ee05fc252607
f9dfcaeafd160bc9
13feff25e31f0dec
e42008d817ebe11a
01030d0b2c2d1223
f011cdf20135d146
03022b14082add03
afdffc050ab01141
f92a191ac81ef4f2
e5a5fe04f6facf0d
1c0b0830113b30e5
ee1fe7d722d7e643
37f6f10b00f91814
c5220a04f4e5fdeb
34f5020b15fe4019
24def1fa170bff2b
e1e9edfff6272d10
fbd7ccf2f90d0dcb
0efcfe25e41814f5
ea2604d315f1d716
e0cade1e26170fea
eeff13eb060bf917
fb0adb100fff1a14
04f90ff7f3e1faf7
1bf406fff03a1cb5
cf18ddfe2de40f00
17f32407f31020e3
ff0cbacd03abff14
de17df2c093df524
cfbbb50a0910bf02
3906edfcf21ae71f
0710e0d4f906dd08
20152302fbd930f3
c2c70de6e9ecbf32
2b1312f8dd3af002
e9f3f6b12a19ef0e
e4c9e1171d1318e5
eafa10e80907f614
f409dd0e0e011915
fefb13f9f0e2f9fd
fdfbe7050e121929
d2d7cad406fbeb08
e1ece60bf922fce7
e72ccbcf051fc73b
2d0bb9272e3005f3
02fcfabbfebee8ef
3b12312eef020026
dbf112ef26f805f0
0d1feaf1e2100525
ec0df8c2f5c8df01
1e101416f5f20aec
04ebf804e7c7db21
0dfc13eeff1046e2
1214c10e2f00de1a
33332b05aff1f8cd
dd070308d5c6fe0b
f8f7ec03110d1524
cfd6cdd507fbef04
ddf2e605f923fbe7
e829ceca0d1ac23a
0e12e616f0151419
cffcf7d0dcebd319
10f1efd22308d613
e30ec0eee41ffbf6
0d0a052df7121710
df16f8ec14fa0243
05373722c71324e3
f4da05cb21b8dc22
2227f710eef6e8da
c326d31e24e0d50f
35ec0b0fe4eb08e2
f0e1f3cbeaaaf20b
1208b1fb09143017
04fce5e920b1f324
f2ec3a1ff3f73310
0edf12fc0916e4e5
0f17ea11e4141328
d0fc00d2dce6d619
0af5efd31c0bd30d
ea08c4ebe022f5f2
29efeae4e603ffff
d5e7e6dc10fee713
0f11123bf407e620
e3f908df01feb839
1bfe23281c1001ca
dcfb010ef8161009
06291afbe81d301b
f9e2ead268d1dd20
0337b4f8f54a0fff
2ef8f51c03eff2eb
340c0bfee422fb0e
04f6f1cdf9fa0a27
29f102250c3f50f9
c42ac4ca0409e7e8
e5d8f0240d241415
dbd7f2f0f108e012
2cf6ece6eb070000
dee2f2d710f9e014
120e1241f70be31c
e9f80bddf7ffbd31
fcea2301e6f713f7
dc012719f5fcdef4
14072aecd32f1f16
103febea36d90518
13ed2440080f19c8
eaf014fbf6e2d922
111a0a4934181bdc
efcf47e32ff2ede6
30111946e90c08d1
111414d525a50cee
1538eb06f62c1701
ffdcce20f620db04
0b0e18fccb271e0b
d70926f1d7f4e4fa
1705272820eef532
d4bbf2eb2006f02b
01f02708e8fb10f6
df002118fc00d3f2
131027eed22c2022
083fe9e238e00717
24010ffaf3ed3ee3
b6fa2d152fe5e80e
0904ec34fd1606ed
f1aef4d6f401ceff
4d31102a1b260812
feca12eddddcead3
24bf3207d52f3b0b
f9d3f4e530ffe43d
e71a115bf638fb0a
f7240ce710ee0b04
ea271921ec160506
002805fbfc27ff1e
2ffa3018211f25c9
dbdded3404ee01d7
f1f4f118dc09260e
fc0d01f31ef601eb
20fc06f5f1f03ce9
b5f52c1538ece40a
0106e836fe1affea
f0adf6d2f2ffcf03
0111e634ec221406
d00408022204e2ee
07d3fe32e7491d17
1fdff6f60cefe4ff
29eb3824101e1df7
ecf3060614c20a29
1fee0814cbf93fe1
eefbf2f00a1b11fb
411ee9284e0f3f1b
ef30e8e307aedcf9
2e35ea11d60c07d3
09d3e900ef0c2526
21311101eb07f437
30b5d6f7f811c508
121be605dfd524f6
fb1014d027e3f915
f614df2deb250e04
d0fa03011c06e7ed
0bdafb35de4a1c17
1fdef2f708f0e3fb
311117f9d8110b23
1c17f6ebf0ebe13c
1d25eb51050de903
fde535dd31dfd3ea
431bf81fdff610e4
e804ec40fce8de26
0f13eb3fde011efe
edfb06ca25cce514
2e091d3cdc333a0f
2d17ede108e9c9dc
100af816ea1c0ffb
3ed017e6d804f3fd
f9fa18d324d9282e
de03ebd21bf227ff
23210b1c00172ae4
c9eaea2219edfe10
321120f4dd120d25
1d1aedf0f3e6e33c
1b24e54d0413eaf7
f6e537dd2fe3cdec
f830062cdd153406
0bebd3d40cb9fefa
100b070db51c0ecc
b2011ee9ed0013c6
36b9e64b22fa0df2
e2bb1cf9f2eafcdc
fa3cdbfbe40810f5
e9e8dbd2f311ea23
08f0e60bfdf43de5
e7fae40a2d0912e6
020f23e2dd102404
cf16d4e807e6dce9
fd3009e903f90ae5
0bf61f002cefc1f8
0f17f258e3410501
fd07f7fe05f8e509
ee2c0230e116350a
0eead6cc10bcfbf8
0e08060bb5180fd3
b2001feff7ff19cd
350ff80ff4ec18fa
f1d604ac0cf2db04
1df7df14c945f812
e70d0d0a08c1f7dd
421ae714c1ef1803
07c7e00816b8e8fb
0adfd908a8c20407
e3002acfc9fd9913
2823171b1b0817d9
13fbdff403f11efd
1e0bff0ae11d173b
28fddfef18e3d905
c9291e1502f332ec
f3dcf1f904def2fc
f71e09191d09efe1
c710fdd928f6ea04
3514fc09f2e815fd
f2dd07ad0df1e201
1bfddb17cd3ef912
e805080604c4fed8
26170507f3ee13ee
d9fd33141ad6f6ef
dd230e133bf71ddc
fcfe1edefef2da24
fd1f1029f93a2e45
dadff1e228c62aee
f41f0f04122a222d
ede7e5eaec0de7f2
3d1d1414e1fe2e0a
f11c0dba29f4bdee
e031eddefd100ef9
dff3f2232ee4ec31
e5edf039bb2d300c
0017f8d8fb0ee1f0
3d2d113802f7eec6
f51d29f03c0a0fef
2521050ef5ec1cf1
d5f7360d1ee0faf8
db25091939fd25de
fbfa1ce4fcf0db2c
3104c71bdf493506
eee5f1dee3f103ec
e925200fd30522f7
db07e0da1c1bbd10
23c31026cad5deda
1af6f1def2e40b15
3815fc0de9042306
03fe1cbd141c04ed
1a1cffcd091c3503
18dce7d9d1c1e7f1
f5f6ed20f9061ff4
dc090bed0d00dec1
02010522dd360b22
f48f2d082601d1eb
f5230616ce0bf1d9
e3dc1f0006e6ec15
260cc617dd4d3210
f3eaf4dee6fa05f0
e52a1b0cd40527fc
d705e9d61915b70b
020afd17ebe6e70a
b3f019dc2ad5f60a
09eaf70e063c15fc
f1eb03f3fb13d82b
f0231116cf1b29f4
e4de2efa2ffff5e0
2e160c21f62c30da
e327ff0e3c25c9ef
320d0f3947043b3a
f8fbe1be08e6eb0c
d3610915fe162cfe
f41921d4d1e9e1ff
f5091defe5ede40d
06ed141147fe0428
f618062bd32411ff
fcbf33050f04f0c4
08050a14e9e4e806
b0f11dd62cdbf511
07e6f514fd3f13fe
f8e503eafc0fcc21
f205f50d2208f111
14ef0b05f3e3d419
e105202bf51f2cd0
ddf32acf1201c5d0
024afc011544e708
e3c335cf1ffcd9d6
3f23fe13c3ea1930
12df05182afde300
023c062f08ecf8db
eb06ee1b0f09dcf2
0c00f11ce8f4f0fa
06080ffc2ef318fc
1e39232dd83e2f13
11df13003608e91e
3cf2de2cf5294aed
ed35dbdaea0b03d3
f00bf6091806ef0a
12ee0904f8e9d31b
ecff1830f82434ce
e3f22fd31600c9c8
e1f1391b0c110524
d5f507f01708b8f8
292cf64acc1a12e1
fef223e52ffbf6b4
0305f138c91b4b01
1c0507defee1d8df
05def534e53318ea
dc8f1e2f33f6e914
1526fd04f9d603f9
e00007dcefede41c
1032d028bc2b060a
d7d9ed141711f910
fa19e015da232a3f
f3c5d3f9fcfaf013
04efe1fc08eefdfb
120af9efce0b1de7
ddf33a1a08120325
dbf606f81e05bbfb
252bf045d01711e4
02f323f23107fab6
22dbd00cc5e701cd
00ced6f029c5e7e0
2bf42b05ce0afb25
f3ed0cbef6fcddf4
263dfffedaf51be7
19d0180506ee2604
0510dc55f0e817f2
ce1315e902d3dab5
da2607fdfbecf116
0ee7ed0a08edf20c
df24f3310d27e81f
1ce704df0fe0ce02
fa2ad801e3d24109
1310f9cc1616daf8
4927e4ecfd163414
d2fb160722d4da22
1bd5d805cbe403d3
05d3d7ea30c9e2e0
30f93109cd04f621
f1ef0ac6fbfce0f0
192d30de071c0213
05cc04e11ffe2cff
ff19ed13bac637e0
fbe908f8e6b6face
fd14f125410608e6
1ce118f5201cfff7
1ce9fc09d6363210
c3fe04fb2610080a
0706f811e01e39ef
160012d3f639c7dd
06e6c226f51b08ed
ffe44e130d1a04cf
fd20f13dd70d190d
f1fc02fe34f2e4f4
20052f28d602201f
edbeecd70ad1e9f7
1c312ee70621010f
10cf0be122ff2f09
021ef417b2c736e3
fee40ef3f1adfec7
100bc7fce11bfd03
fedf09e429edff47
d15bd737cefd4331
e5e9e72020fb05ec
143207fe13160319
07eff80800fd25dc
ce13f3fce7ff2023
cb04eaca0100c2d9
1a281e1ff63c20f2
ea071ce313f7cbe5
e102ca34160e2ce7
dabef8eb17fcfc2b
e7e7e2fe0507070a
de0606b817ecdddc
13e41bfb9df60911
ede22dfefe22fdfc
130bc9fcdf1604fe
03d804e32bf9fe48
cb54d939c6fb3d30
ebdce51d1f0604e9
ff53fa15e03c0302
dadefff93108f80b
f8e3450400bff70a
f2fb13024cefcf0e
21232322eb192620
101f18cd16e2c5f5
fdf5d903171b1306
03e10fe911ee12c5
ff08c0f92d0af40e
05e632e038fcfbf8
24490e24f1fa2ffc
e6c4371b3502ff02
e624cf1df8162df8
f110cedc36f015da
0bf2e60af8c4191e
01c7e500fffadc00
f84ff71ddc310203
d9dc06f4330de911
f8dd4e0904c3f106
e5fb18ff46f6c809
ff0fcc25f32a4416
24021c17fadccedf
f606300ff1e7f54f
fcd911fe110ffae8
f0f8cb16d40af20a
05e00205ff28f9f9
09edeb31ee2001ef
25e4ec0801cdf70a
1a1a2117d500f7e3
08ca05c103e2b8b8
0550e4f6f3daee09
d8e438d841f5cc1e
1051f71cc5241803
e826fe18dd05df00
3805e218e6d7f702
ff0cedd541ffdcf6
fa16c91eeb21430f
2005211cfbe0cce1
f705310ef1e5ef53
fcd70903151603eb
e315d611fbfd4001
f2ed44e83b0f02d5
df2e04fb2df2f4ed
ddf1f1ea16e40ce1
1316e725e0fc12f6
28dc0dd3f616f7ed
1d4906ece703061c
dfefeecb1c43d6de
d71d053120300636
f3ae15f21bccd812
0f1a0312e41ff014
fc2437fe1e1c1605
0dfed92defe91603
de1a020b47ed0bf8
fb2afc16d72e2e22
ff27da160df6a30d
e013d41005023c00
f0f043f33e0effd8
d729fffe31f4f8eb
d9eefaeb21e60ddd
f40ce94cf4092f72
01f907e029e1ef0c
f7f9182fe4f51b0a
1bbf07da2915f5de
f912e6fcc8060ef9
f6eb110f3ff5fe26
fe2102f928133e1e
3c121cd8f712d4cf
060dd91adf00ed06
d4bc26131917dc0b
5c1b07f904e1f7f5
fbd4331c1e0fe4f6
05190616df49e31c
fff5cdf40601f7f6
de07c30ff84010f5
ecefeae31034fded
f30eeb46f108256c
0cfe09dd25e4ee10
f2f40f2de8f71d0e
22be13da2a13f6e2
1a19c818de100216
ecd231f62705e9fb
05ebe8ebe10e253a
02dce604fbc6edc9
c414dafef538ecf2
1f0435eb0003e9eb
4832da03e0ddf3f3
3cf3e604f7f3e6ea
07241330e4e1f6f5
06f324274211bfbe
e911f117fee8261a
f8ee11b20c13dcde
1be03b130cc904e3
f9d20d1615e413fc
1c4aff22dcf207fa
faf306bd26e5ea0f
221bc218da0cfd1e
f2d634fb2dfee7fc
0ae9e8dfdf141a3b
08dde50201bfebce
0d180428f61412f6
3ce3f6e3202dffec
fd1aef110a03e40e
12fa20fa01e1e9de
0637e7550bfd20f5
f32c21f4f303c2cf
01e71b0f17eb3d08
e1caddc73d08d9cb
de19acdfe6d70f16
dd0526f411e82bd0
f12ff7f6eadefce4
05d7dbf532e3e2fa
1b21f805d12b2615
d9fd2109f6f8fee4
e806d9d7b7f124ed
02c704dc3cf12200
0e180326f31016f4
42e2f9e7203307e6
fa1ee80c0b04e30d
15f6270306e2ecd6
fe06dde9a7fc0df0
f9080c0715ed1019
ff46c8f6cfdfe917
f1e72115ebefccdb
0328f913f5fc3527
fab521d1091d0df3
fcfeeff8ce2423d4
46e214de171ff2ff
fde30265f219fbd3
eff009df36f1f4b9
f20401dcf1f4163b
facfcde40e00dad6
14fbf12ef5f532f7
2af90fda221e1ecb
2b23dd0a14200902
e9e90df9070002d7
fe06dde4abf70ef7
fd09050f15ef1118
f750cfead8dfe81f
f2e02517e3f1ccd8
fd15f83104fe2305
f3e7000208100ae3
e2f11413d1caf92d
12161bf517c10302
00f7d916e401feea
ebc130df2eff09ef
090ae6fde408044d
05d20de6ff2ff4f3
e950d834f3cdfdf0
efac1cebecede3da
dcf7e807eb1010e9
bfe90202181cbec4
fe054f1f03251113
f8e2331c2febeee0
03eaf3cbeb2418e7
32f21ed3321febdb
fb17fd3204fb2407
f3e70405041715e0
ddec180dd0c4f429
111319ef1dc204fd
d00bb2f0eef43830
10091b0f5404fffc
1719fc1f0c0f1d02
e8e74208fbeacc15
930dfd08cb1be6f8
efc0ebf83420e804
de3be41d021c0c13
dd000bee3b30fbd9
1101ff1afdecfa04
0f04f502f915fd26
ef29ff19130bed33
2aeb10f30be4d7f6
1405f5fbfb00171b
04fafea42815e9bc
3e37e734f0f2ef17
e6f7151919fb0ecc
d208b0f2f4f24036
0c0b1b175206faf9
1a13f91e17141c06
dee1401102eecf0a
e50fd124a6f4de10
2e290cabfcec06e7
fbf3ef1de3e30b0a
cabaf9073123f7e1
101ae90402f41310
dee712010cf0df23
1b44bff6dfde130c
f7def50c223522df
fef6f828e50d291b
10ef130b07f9f1bb
ec25f40004142801
050f0803230bd4d8
07cf1405e1f61f03
16d6f4fe08dcfdef
f90eb02ecb17e51b
37a6131dca10de16
e30cca1daaf2e312
2e2a10b101e906e3
fef1ec17dddc070c
d0b4fe102c2301df
d217e832f7db0908
0cbe05b3e811e2ac
160bebccb031f200
11e92f1e10ec13bc
dd15f9f7fb19fb2d
f4c632e42100ef18
2d38e92af1172501
efee21eb1c0608e0
faf80a17edca1fd7
f41511fe2eccec02
1221fbdee3cd220a
1cf302090539e8e2
e3e73b19f1f00538
11d3300120ece9e4
ef05f32400dbc8f9
f9eb44ff00fcce0d
cf14e92ff7e30610
0ec50cbff114e5b0
1305ecc9ae2ffa03
12ec271d19f526bb
e50daaf8d0d23cff
f9dc11ea08d7ee22
ddfaedff070cf41d
12d3f51840fc1109
360ece1cd0e62b3a
0d0c34f112d30bf4
0d172611da190021
410d330f4ef107d1
06212420110bea25
1cd9f5dd0ff5f712
d80df108f2c2f1f2
f3f326e2f34e081b
0a22ed1d10eb3c16
22f316fd21e5f7c7
2d3ce3dfe9ec1944
040ff5ea0229f6f1
e507a9f4d2d33a05
fadb1aec05d7e720
dafcef000510f71c
0ddaf51639000f06
1813c2f4faf5defa
010228d11b15f8fb
e300f9f8f3db2b24
1ae4feda3a13f705
fc0daefbc3011c1c
b1ddf014071fc6f0
cb0c0c26151d3609
11a41705d128cfca
dd02cbf3c326f906
0c0925d9071af61f
010af2eaecfc19ff
fbdd2000200904e0
fdee0ef4ead9dc35
22de03da42f524ec
e340f50cea1bef2b
f30ef5e9ea0318bf
1713c8eefaf4ddfc
f7062bcd2116f802
e4faf9f8f2dd2524
1cdf01e23718f901
ef0c1edec317304d
1ddd3bec1105f500
29090c2dead0031a
efd60b1c0904e7d2
f6da0012ec07e1db
f5fb1eda0bfc1ad2
132bd61af0f7f6dd
dbdd34040435d434
b9ff1703fefc1513
22e109fff1effe9e
c71ce4c5e4da04fa
f0e81b170002ffdd
080cccf50edf1605
30eb261d2dfc15e9
fc1e0a4ddedff028
1cf329b737e7dbf0
f30b21e1cb142d55
13e241f01609fa02
2e08072befccf916
ecd90a1a0508e2d9
eb07cfe6fbeaff2c
b72332ee2304eee8
10f4fc3a15bfe808
0bff4a0b1911fd14
e822e8f7cc07bf38
0ad707fe2511b2cb
0838e535fcfff6fd
0de009032bf2fb03
08071e1b3026fa4c
39e9090332f712e8
d8201b09b5d80708
13fc11f9f131f01a
f71edd2ae4ed2b08
2adbfc2b03fdc3d7
e403e0fcca16fa06
03db19ffe52af6d7
ee06d5e3f7edfb2c
b81d36f21804f1ee
0ff3f53816b8e4fd
0a055011180efb21
d9391327d1dae0ef
22151322280af4e5
e728f321ddea3855
cfdf2704f6d7000e
e86abcde10110723
ffdeebfbfa0dec07
f4fee90bd1fa0750
0fdfe3e01fe63b10
0b2cf232da0b012f
1bdf2dfdce0bf5ec
dbf0fbfb02f3160a
22235507200dedfc
0affd9f4f0d90a12
f0f5e9ebfb2718ee
05f8dedee6edf711
051925e42620dbee
d23b0e30d1d9e5f1
241f0e292906f3e8
e31ff81fe3e53b53
d0d82503fcd6ff06
c43cde314be23b30
eb080df7fe27feb7
f405990be905070a
09d829f01d35120b
f514fdfeec062801
fef32306130500e8
01e9fbd30dffd420
efda2ed5432d1003
e324ff02dbf80dd8
fbdb2afd0de9efea
c3e6f1f73abdf40a
07f10aeb21fbfd0e
e7fe18e8bbebf325
12edec00110905cb
2d1512efca32120d
27dd25ed2918f9a9
c33ce12b46e53a30
ec0113fbf622feb7
ef029808df050a10
0ed929f41f38100b
e907f32de3c7f7de
e1ed2be1f22d00d3
0609fd1d1807e226
fe291430383ee9a8
b2dfeb0107102403
22f6fd131be614d2
fc34f0f7bcfae838
21dc23d7021a04f8
0712caf0eb030cc1
f1e41bf1032014e6
d82ff6c304f0000c
2fab040640eef8fc
0bff1a21f0e24506
1de94c0d0a17f5f7
07dde50ae20b0a11
00d309f0f810fdb9
eb0ff22deac1f7e0
e0ea2ee3f53106d6
0400f620150add24
ff2e15353941f2a8
24040d04f5ee2211
ee04f91e06fff60c
e66ef50ccdf40347
0ddb2226360119f1
11fd040e02f7eff0
28f42eeb0712d3f0
e508ef231de5dd0d
1a01271cfb42f1ed
d945db07e9e9f103
0a3b4d10f009fbd0
cf01bbd2eb05f645
2eee01e62af7fce4
1145bdf9dbf1e8e7
e7d1db12ff04f9c9
d3f4df40dffa1600
1b1bddec2a1400cb
27050f0bf8f31e14
e907fc250504f00b
e365f20ac9f00349
13e41f302bfe1bfb
f006ee17f0fbf1f9
14c806f20b0efce3
0adcefe5e2f91f28
19de04ff1be4f1e4
27f715eddcd23335
4100daf326fbef00
ec1ef92df9fe1d10
1b1b520ef1fc2be6
f514e5d703bf012f
1cc91203310ff4ed
160fcff2f2b8e900
dd160d141fe63502
e5eee20ce606dc12
1add3bdb100d11d5
fa61e107f2d1d6f7
481a2918c419d3d3
f007ed21f2fdeffe
16cf05eb0e0df8e9
07e2f6eae4f72123
17d80afc1ee9f5e6
d7dfc3e51dedc901
22c72f39f7040ef8
0f02e113e50e1413
40d71cc6ebf70913
f906cbe8d01a3036
f1b20ef6f90b169a
fef6e1f1e5e7db0f
f21cfff2f9fe05f7
e11fcf00eec60013
2cd020e4340c21eb
c8143405b7f40bfb
0becfb25f326e6dc
21dd2403fef80c0e
09fa16220731ebec
fa08db15c8d6ff31
f80809f90e29c9f4
d4dbd2e41bf0c6f9
25c73736f3020bff
080ee613e3061118
3ddc22c3e6e90616
bf011800f4ded30c
3dcd59b1f82a02f8
fa15ff00d6cded14
0bda24e8e301e8e2
ad26c7eb0b0bf334
04ec161a3313e6d0
02daeeea08d8ea24
1cfd0eee000626b8
d1fe3a05fb0412f4
f40c3118fbf4f8d7
002fe1102ad819ff
f5ff0715441a0b32
f506ecf8e0c50b18
e9ed2b112f18e1ee
1cf2fe12061a1812
22d4133533ee1e01
bcf70e00f1dfd30d
3cce5cb8f8240cfc
ff120303d5d0ef13
04d824e3dd05ecdc
0446d716fb08152d
26dff7f6171c22e4
17f5ecdeebc4e8ff
0edc332b0229d6de
c9ef0a16e01033fe
2bef17f0ef13f2ea
e512b9cdbad7192f
e9dbd1e62d32f7d7
baf1f9d701ffc712
f7f0370931072fdf
0d0ad3dc18f8d5ff
f3e541ef01cf18df
c101f7261209ce1d
1700db0f0a31d9e6
f7f8f40c120103eb
05f015da1d26f8f2
0541d70d00111427
22e1f6f81c2320e1
16f7f4dcf6c4ecf7
10df35280030d1dd
f627d41a19c2da08
1bfe32f6e2fa14ff
dff5ffd104c7cd1e
0f1c07190012ec07
08ee11cbe0e9fa19
18ce2df4c516fdaf
dd26e020e3e2fa10
52d13d2d40e3f5f3
0a530900eb181b39
0bff1de529010bf3
f8cee70201c4e618
03f416f73c2011d7
ede60623ef000df6
14e108d71b1dfb0a
0602e9be1a0df42a
0cf40f173c1cd704
f122d8171ec3db01
15fa30ffdcf611ff
dff2fec808c5d218
15170608f710ea0a
0917cce81fef1725
05cd1a2e252c0cbd
e7ecfe08f30be404
0909d80a17de1fe2
f908f2f2f3f80e0a
01c8d7230df3f810
f416e604d6d9e92e
60f633f90af0fc0c
cff7c70e28c61bf4
07f02ec9dd1d0fd6
f030f60d10dbfe10
06f7312f2826fff8
0a06cf0900d9de14
00d7f2c83723150c
cbdbfac90f0d3a33
191a370b35153cea
091dcde21ff01726
08cf1c27262d0dbf
e8e6030df60ae706
090dd10c0ddc23e0
d4f9a0ea17ebdb0e
f5e2361f162401f3
defce3f0fffcc33a
e7af0df31807d510
ef0bf5f3040ef2f4
271ced1ef5fa10d8
f40ce2ef2f160f3c
fae3f62828f6e3cc
cd05e95ce1f0ea13
2dfd41eef619eadf
1d15f5e013ffd81e
1e2638f8022e1f20
dbfd330fccab0ced
0206fd1a2d2b0ddd
d811f505dee1e110
03f4020d0622d6ef
d2f8a9ec15ecde08
f6e7321f162205f7
e100e6e800f5c338
eaab0df90e05d30d
f5f6e8080dfa000e
1bc01450dffdf7e1
dd02c71e2500f800
22e031dcd86ad2f1
e90ce9f7eceeeb32
0a0b323d151731f1
cce7ffddc9d3d0fc
0d44f71bf421f5f1
ed03e33cfeebf727
0211eb312bfa0ced
dc2dd91504e5e60f
f2f33dfafce90207
09ff16cdede8cef0
42d9f4fd380feeb6
0229e805dbf90a17
0df6e8001711f8dd
f7f2f50b0af7f90b
1fc21358d7fd00d9
df02c81c1ffff302
28e334dfd66cd1eb
d913eae1f1fc0a08
1323fc2ad3f40014
08efd90416f4d0fe
e2ff0d1df71423f8
cf49fbf2fcdf29de
12ce31f22147fde0
efe703fadd26fa02
07040bef06361cd1
dddbe02cfefa023e
f3e6f7ee4005fed2
e9ea2ed2f7f6e6fe
2b0952f71e0f3c12
df13e4ec08d4f535
3af31b1722340adb
19effeee15f61d23
2d9d3f02e22200f0
d203e9dbf8fa0711
0d22f52cd7eefc14
0beed70b13f6caf0
e5fd0d21f41022fa
fc1408f0f3f0fd3e
5935dc0502341ad4
d7d6d9ff01f1df0a
0ee72fff0d0803f0
f0e2f1efdc1fe223
34dd1d03f8fb09b7
0731e7d90ae02111
d8340c110305f4f3
1813d4fb02b61321
1db6f01101de0cdb
d906af170edcef1e
281a141633460f06
f61d0fddefcdee03
38e212072cfc3424
2305fbeb01ee1cf8
3df522e2cc122009
f81408edf6ecf840
5139da09043521ce
d6d8d7f7fcf2de03
0ae429051008fff1
c01318ce2d2e0827
18f61acc29f433f1
0bf0f7e915d9d833
39df090d102b03ea
f9fed1f4d2131df6
2023111ee15a262a
e3f6f1eae2dbed14
e3e22e46e928eeef
182c0dd6f1c5f718
0edd5910242303e3
0e2bedf0fd18e60f
4f0f07dd1100edc4
d7dc01063204fb15
120609e203fc1bf4
07e2e4e3d6ccecff
36edfaf60a2d08f2
b8181ccf272f022c
18fb27c6250133f2
07f1ffec11e2d830
35e00c0d0d2af6e8
f520f5ec07def30c
1e010905e135ded8
cde1f90df7defb18
e0ed21181bdafb98
e1e8d5210bf6e610
f4ef45103130eb07
f6fe01c6e102e4ae
3a22300b0c0802c7
f50ec9da0003cbf3
20ef0b11ff3133ea
f34afaeb08f23230
561a093010f711f1
dbf0fa1ee3e1ecdc
01d201caf20118ea
09dfffeb05cef712
ffffee18e31f12d9
f422f9e402d8ed10
1a080506e234e0d6
c7def70dfadb0416
e3e61c1b1fe30694
