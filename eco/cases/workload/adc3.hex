13d4f9f0f91b50f2
f337a30ce20f0f02
06fcf305ff04b82e
13ddde1fdc30db15
1fd40edb3207c104
352e0a28c2060c0c
dfb226fcf708c8ed
12291220e9fd0407
17220904350dd22a
d41bca1402fb06f9
1ff226fa2c0801db
0908fc18f325ed25
060c12ff081c25d9
0b2c15cb0efb0449
07f827da130db5dd
fbe9d2f504dd482b
fe0ef412fcf6ed0f
32fedc0bd812dd2a
16cf06d9081ce5ef
1735d624b7041708
fda72cd2dc14c9ed
0020e80cd9d8f2e5
10eb16d316bddffa
d7ee0b10fd2711f9
0cead20f1e2d00e9
df33faebeee6ce16
f3ec0de32e04eb05
e5e30b39e7d5e541
0e07490bf7feed02
241009f9c9321734
e4c21af81d02f5f3
fbedd3f101e44428
fa06ef18fef6ea07
33ffdd0ed515db28
14d10add0f1ce2ea
1511de0a1406fe1c
0bfafc1431fcf4f3
db25e906a412001b
faca2bfe36f314aa
d3ee0213d1ee16ee
4d151816e815ebf4
ef190ffef6fbf016
15cf1be41502c3f6
2e0fd00bdbc80b18
dadc30db201bd5c8
1611e312340623dd
f3ccfbec56da14f6
0dd9f4e70bff1c22
ebdb1ce71628f6e2
e719f4381026d7d0
ffe2eadf07ffccf7
160ddf0a170dfc20
0afbf81a2ffdf8f4
d71ff30fab120c1b
faca2efc2ef40bb0
2cfeb509bdc61eeb
220910cb164ff6d9
043eef073007e613
f9fce2f33afaf4ed
c91ec721b3eef821
e1d5e8e123fe06dc
e429bdfaef114b34
c9facdfce611e0ea
fcfbf42f0f0f0919
3bdfe5ef03f8fc10
f5f6ed09e91c2502
10f3240717c012e6
1225db0de6f7dd06
de0118d408eced13
0c0ffee8d5f61d17
1ab60c1e0c16e2ec
2cfeb70cc0cf21eb
270a10cf0f52f2dc
073af3002f0de917
f3ffe6f93cf5eef1
bb390b3100d5f629
c7de09fb14cfb4de
f4defd00caf420d2
e9de22f31614d40b
f11b00f4c7111136
c2fd21fde11ed6e8
2225e111e7f70242
16d7f1cb55d2e916
c912d5ffbfeff526
2cf55bd70001d8c0
ff2a0f2cc93ad8f6
040b0cfc03fd24e7
320b02120afb03ed
1ce42014dc16ebfc
e606f9fc0af61711
f7df050f19210fe7
c1350a32fcd1f31f
c5e106fa16deb6dd
fbdff702caf523cd
ebe121f41d0fd210
f73dfc4d13f42638
0dfa23f307d0e424
3aeaf7091ddc0607
10ec12f50b0cfed2
ba11c1e1decf0a2f
06182ade06ec0c0e
f908eff8ee0a0ede
fcdb10124c04ffc2
e415d81bcdf02414
11e0da216012d8fe
0bfe1a20e82225e3
08e508e1e915fdd6
0a2b242705fa1a15
0fc6310d0fe50fc7
fe31bc1dfb071938
d8fcfbfd4e011813
f734f74b12f1282f
03fa24f508cfde26
3cecf5081fd90605
13ed12f5090b00db
0bdcf925eb030c28
d60e25fa3af21beb
ee43f6ffe7f0134d
0528e22a32f4f400
0c2bf6080c2ad231
f9142cc7301eddd5
e915d80c3c06f8e9
06da2bde08dcecfd
ec2ec50012e7052a
e6dbf3f8062d18e9
1710f1fcd6140e17
feeac8f31003e607
ac13ef36d5f11df1
13ad48fc5914caea
1a1df419db101cfc
13f4fe0e072fe206
0ae0f927ed00072a
d608250039ee1ae5
f142ef00eaf11449
0421d82f3103f1fc
fb06d612f40e1849
08cf0db1f505f009
f9e9140afb161a20
1af808d520dedcba
013c0f25c7f2ea32
0ec403f821fff0f6
e7e21a11e7113f32
ef1323060a05d81a
f125f810f0c90b10
e6021ac02411f4e7
fc1ebcdfd202db03
e0f931ede5e9d30c
e23ad8d6c6020520
0efdd1fa0ff405dc
ea0ed2eadfdb15d3
cec73c29043e2315
0003d817f20e1349
09ce13b7f304ec0d
f7e71209fb1b1927
1dfbfcdc1bdddebe
060df5f5f2d50c36
06ee29d8251a35f8
fffdf621b8e00dde
e3c719e01222ccf9
13162432c53c0829
09fb21e1391ad9e2
041caa02183dfc28
230a2ee9f118e803
f10cf745d72cf125
f60e21feeef4f2f7
f43affdcd3dd3dff
15e62504fbf3f522
220c0bdae9d3f22d
f104f8150516f21b
cb0b0334f6201425
16adfd00f902f6c6
0e0bf4fae9dc0b3b
07ec28dd271b30fa
0000fb1cbad60bd8
e4c317e3121cc3f9
e62220d6e939f805
1ecf13c8e3fb0401
2410e613ecd4030f
e9040ae610ecead6
d741df06d6f51922
37e818bf3701d7ff
fc29e61cf2c82c00
16191900e3f5e4e6
e218ed2713dc1934
ede9100204401b00
191bc7dcbef5052e
05e9e11529e11314
2916e41bc00a1723
02e5ddf516d90330
1107f24a0214063d
fd0639332a17dafe
dd1f1cd9e839f005
26d515cbe6fc05fd
1c12e014e9cd0a17
e60413f008f3edd1
12220819ec0d0928
320625e90fdec9f8
fee2d707110e11be
3a0ff2f9f90ccdda
0a10f325dae2211a
17091b21270920ea
1612d039c8153a2d
18a1050afc3233f1
480dff0122060913
04d9f3113713ca0b
cd2fede3f2f4242a
10bf00fc1af002e8
2f0cec0be2febc08
ffdcf8ce250d33ed
eb20db19d4ef36fe
f20a34de1b16f0d7
1024091fee150721
2c0629e910e3c5fe
fae5d40a0d1013c1
390df8fbfd0eced6
de21193ac20f042a
1bd21201380200cf
273bf33dfbdefff7
01e609174410e5ff
dcfafb26c91fea35
ef133043d0f8daff
020e0d0ce8dafff9
ede60503e60feaf7
f121d2fd11e40c01
f4e71108f402eb3d
14f7eb07de390d38
46d507003201fef8
dd1a1413f01fee38
f0fd4fd7400dc2e6
1c21cf0c12cc1908
edf915bb0603e6da
de23143fbf110727
17d70d004302ffd4
2836f73bf8dffff2
01ed09143e15ea00
f10af43ad3c3e9fd
1e26080516131f06
f220062ff4030d09
25d610eb1de2cdfb
16220e05f0f10c4e
fd07390f3b050307
fd23bcfbeeee0334
fd1805ece7290ef0
073cdeddfeed0e13
ddf93bf92decf7c2
f3cb0dd405fb1a09
3bbbf1fe1c05ce35
2c3cd029f80b5a2e
03bf24cdfddd25e4
1a18f816defb1c0e
1aede6f416e3f8fc
ed0bf839cec6e600
1b2904071314200c
f4210531f1050b10
20d80fef24decffd
f94bd83a40def604
07f909edcf1dffcf
f218da04dee7ed18
d0fa0ded19d5c713
fe39c102eefae005
dddafbba2c0f19f8
c9ffec10ec290de3
0cdded0d2006e003
f8091905ccf34af9
f5e8eeeb080f23df
e5ffdc0004f3fa3e
2cfb2d123811bfca
0416ebfeed30f421
19c82c03440eb608
f4d405f0f6f3000d
d9f011fa35f004de
fa52d73940dbfd03
02f706eacc24f5d2
f418d8fde0e5f018
ccf10bee19d4ce06
ebf1ea0cf720f91d
29ea16f30f0202e1
0314d841f40a003d
ffd10618011401e7
ee06fc4abf18f62c
ff0c070d20f310e9
1bcdfb2ed0de2ef3
01c5effc62fdf6c8
f2febceb010b1105
2ae44cd5e52da828
050f12ebfcf10eee
e9de18f6f9f40223
f354ddece52c2b53
f0def3180d3405d8
0d100019ecf5ed07
04ea19e6141bee22
e9f6ec0ff21df719
22ee1afa0eff07e5
fe12d841f901fc43
f9d0061d081af5ed
f20eea29e3ebe7ee
1cb422c5fbeadeef
17dddbfef3050529
e5fbe4bc1cdbfdea
0810f3ee06e82114
100534e40bd9f1e6
0426d8def5041303
f8d5ddf6fd1522ee
1c01f1f0cfc51f56
11d711122c022714
ea2ae917d2cbfd33
e4b233d50b0ef0ea
e521d72bddf0f71a
2d0d15421bdeaded
001d0b03f20f46f4
1e32f7e024082502
f511e92addedeaef
20b125c7fce5dcf0
1ae6dd03fa0a0224
e3f4e1b31bdc00e8
c122fb18d6151af3
0cda25dc0bf9e8c2
e515052001fbe430
c5d024020ff5e6d9
090dff0edcde1b21
dbeaeae90c051c08
d1f6fee0fbf42a09
e904d9ef2e45120e
113afa25ef0d087b
1b063fe10714ef01
f919ce0fd4093df0
06ac22031f1eda24
28e3b425f9080314
2b0b40000efff8f0
d420efe1ee320729
f6f3dd0e10160a10
c821fa15dd121df1
07db26e008fdefcc
e80e081ffbf9e42f
ced2280309f7f4da
1126e910f4d10818
f3f620d333091cd0
0436f0f5b6f2e70f
eff41313df0900f2
fb31016d00e94003
23c325de125ceed9
fffd0804ee0616d9
08e92c141ef731ef
0104f3f80f311c01
13ff0a4830eaedce
0f08242af2f80bff
e805101828cdebd6
e712d717df0b5532
09e61def07102b13
d8f8d404ecfbf312
1bcb09ea1000d0f6
132fe80df8d10323
f5f420d0371019ca
0438f1f7b5f7e90a
f2fb0f12de09f9f3
f80cf8f3f2eb1539
02bd760231f80b04
fc14c31fed01e913
02e915d4e6d1dbed
1cfed630bffef930
13be01100c2200d0
dc12e9f608e20fe7
e00ae0020726f833
fc07ca2b00ff0106
f8e9fcefd1f5e0cb
312bf2efb7f12118
330be0e103d2d7ea
fc1ee708fcf0d1f6
2c05110f27ffd9d3
f119251a99f63027
0adf08fa2021fa0f
f712fbeeebee163d
03c1790336f50c01
f914c61be500e417
fbec18d8dfddd8e8
08f6f110e3faf4ea
37cd1cf72cfcf4d5
19050717e6063203
270bfbe1380adbd5
070d020af620d626
0f2414d81cccf7be
06f6e2e5f5e727f8
17f30002f0dd08ed
0a59fe1be5d3f3e7
00ff54d41a052ded
fc03f709ced02520
15ca17bef844ee0d
ef2ce2052ceefe01
07cc0035dde0d8cd
de4dff09b2fb0df6
adff34202014ddde
07faef0fe400f1ee
32d31def3201f4d3
0f030b0fe6092f02
2605fde13208d5da
d455e3fad1ed2dec
e81d56082503de09
0222e21c071c2c09
2009061701f5f007
e729cd14ab070d5d
04f304f81de310e0
0d2e111d1909dc27
20faeaf2f916fe12
07ec1802c51f03c7
0bf3fbfdf236d5bf
2437f8f8d9fe102a
3af216dafe1923ff
3132dd04f3daf11d
01fd0dd00415fbbb
f2ece321d1f5ff1c
00bc120b0a02dcef
d055e2f8d5ec2feb
e41f580a2705dc07
0121d91e0c16260a
250d011806f6eb0b
d4f2f7fad309ecf2
29d50efee5ed12e2
f41c01150111151f
2b04ec0bf71d01d2
0416e16bf6bf09f3
e08e06134ff8d4d8
fef7b923cf0de01f
f9e815ee1142e013
0a0fde11f60011d1
e409231725ef01f3
eff4daff9f280746
f0f60e113b10ceeb
f81f0a031def0c32
f3e819f6f702f7d6
e5090df5ffe8f109
f6cd1cd30be6c4fd
ddf4f7f4d411e8ec
25d210ffe8e91de9
f623fe11ff17181d
2d04e909f91e0bd6
220dd90ffb160105
e707090d04f3e1ef
21f3f327d9d92ff5
26e5461de42afc04
dc2ce5dfd2df0e21
1de9fac5f2e8f6e0
f40d25cbf8de051d
02ea00060d20d2e9
fd1c2d0fc711d30f
0be510dc20231af9
fe2bfcf704f6f8ed
fdd2421004d9dfe3
d002c516b8310a32
e5bc17c002560605
deecd031b8f9fd3d
ff05f3fe1ad2c1ef
2705d90f04180005
e1fd070b05efe3f1
20f8f52ad6d43001
1ce7441ae12cfa06
0609f1c4f3fa0727
f7dd13220efa05f0
d131f447f229eeda
1be72bd4f14dc4c6
050eec47d9f61223
e1ec1afdff042321
e10c071d02f31308
ef05dce80bf300c2
d40bf625c226f1f3
dfc80f1a21e8f4e3
f604f209e5113bd3
12f101f117fef0de
f130dee40cc52305
1edd25173a0504df
11f2a918a9bd073a
f2fc06fdf0f2dfe0
0e08edc8f7f6fd2d
f3e1142110fa0de9
d031fa47f027ecd3
17e52ed9ee48cdc2
e40ec53bbb2ef4fb
0d05f4f52dd2e7d1
f225e20c1ae33914
f2e92c1831fff0e9
ef38c30f02f914f9
f2ed0003eb1bfcd5
1030c027cc1a0f00
0bc9feea5b2fd4d7
f915cb1cf8f8eb15
1f3020f0181822f7
1a1c1d19edc4e9f0
f3d6efe5e517e2f0
c3e9060bde100818
10aaf72edbf9ede2
18eef4ceeae9f80e
020808f614e9d3dc
df11c045b628ecfc
090bfcf632d4f1d3
f023e30b1ce13614
f7ec2b1e3105f2ee
172af7dee421de02
1ff541093b0a1ec9
fc302000f5fd360c
eadeeb03291d0102
250b0a41fdc608fd
1601200b06f5f1eb
f8efec42f7cb1b11
f5f14df931eae2f1
c5e0e604d905f21e
3c16cb04e618f2f9
f200db320a1b3b10
07c316231c2cf1cf
0252e5fae3161037
f8c83bd51e15fdf0
fbd6ef251309dc0b
f5b3050732fcebf4
1725f9dedf21e103
25fa4307310a19d1
032a2209f0ff4215
ede0ee052c1cfa06
e3e6dbebec11141a
d006efe6270e3303
ff1f1fdeecdb1812
e9f1252bfec2f426
0553d62ddaf82318
14e071ed4d130c03
e319fe2c06f91024
20f324cb2b10f3fc
023afa22f3f81619
131c02f21619cfc2
e305021bf2e90035
e6df25d515f3e102
f00622f5f3e9fdc9
ffef5606ff280ee7
120900ec0106f945
2bc4fb1709eedcd0
dbe5d6f3f310141f
d002e9ec290f3103
f81f1be1ecd7180c
e6f42a2efbc4f524
101bdffba4361d1f
36fc2101210ce3f6
faf8e3e6dcea0402
f6fc3be21d1802fd
1b63f74e0ce9531f
07ba20d9330411de
15fe100af80025f2
fd02ffee032ae5f2
b128dafde12641fb
f30cf3f6030037cf
d6f5ee0335f40937
2cffdef729f8f2fb
f906e6ecd7cdf042
f0df26f41fee0fe2
352cd5fe050501f7
1de802fe08171502
0d19e7fba93b1c21
2dfc1dff2112e5f5
fff2e4e5ddef0005
f3fd36de181600fc
1b1b16fad90631e4
02151dea36f2f4ca
26f3c217b539f93e
1dbb2a3fe60aedf1
d304fa34ee03d813
f30ee4f4fcfadae6
ee03f607e500fd3d
2d17e6e011220206
dd3512d2eb0a0108
02c33acc2cf4fbe2
f40ae60ecce505fa
00bef2f0171ee1da
0222d3ecf3f9270f
dce218dfeb4d13ec
d8eaba0a1bfc16ec
fdd41decec1fdf01
181a13fbd30829e1
fc1917e33df4facf
2ff1c612b33df03a
20b63040df0cefeb
fc04d518dd29f400
07ea01e604e10ed3
cd3f11edc2feec18
05ec3e194202eedf
130e0ef2f2e33416
19d7ece11f20ba32
01f2f6ef1925fd1c
0df527061c1ddc0d
e519b602f6d6fa3e
dfd01be9e51ff0ff
083af02be206021d
f6f5e30b0df6ecf4
e11fee44f0cfc803
e84e34c42e18d8db
0421eef329061c28
13fa1d1644f418e8
f90cd415dd28f305
0ae905e706e914d1
cd4518ebc900e616
06ea401a4305f0d8
e84103e3e2f0f5df
f4ee4aeb2923d403
c93bf8260fee1410
e6e829f01cca0efc
08e6d3050aebd400
22f3181a32d3d6fb
eb1a03fdfae80528
fdf02015e6f90bfc
212f031bc8f0ff06
e509cb15340b1602
ef08c700e5d2282d
f6ff23e80e18f1db
fa1df82f29d1fc27
3ef7dbca14fdf5b8
0de1daf0d107411d
1ab119e326d0f6d6
e94109e1e2f2f2e3
f6e749f2221fd700
d63af42a0ced1215
ece92eeb16c31400
f3d2efe6081a041d
30bb13fb0212d803
fb4cd933f82a2233
f3ce1dec2e190ad0
0f17dd27ad06e631
fbb4f9100c11ef27
0bf513d9d6fdfb2b
0f131cdd2216f7f2
d3cd04e9ec02eec1
d0dc00f62c11d0c5
e917da2bf50a14ee
26e302f7e61be2f4
d9f7ef07f7d6de23
0b020d16f7fe2bcd
2628be2ed9cf2529
0ed506f2feecdc02
fad0e6e30319041b
33c214f90614d8fe
fc51da31f6222830
f0d51dec33130acd
11e5f30805c33e7f
01d616081226f508
03df050ef405071a
dfddf7f70118f6e3
de2df5eed8fece38
330108ed3e27d10f
df1ad40aeb21f80a
ebff0d2c102925e0
cf45011ef1eeff30
edd4f3e1fce10f08
0e22d1f0e9e50c05
2f0352ee1400c9f5
e705d11be9240d10
13c52af51de41216
02fed720fb2d26f9
f4e2dae83037fcf6
17ebf4090ac13b7f
fcd8150c0a23ef07
05d6040cfd08041e
dddbf3fc0015efdc
de1ee81404031f21
0c002e00f81900db
c544c008040e1cf6
ddcb0ec53d1d00fb
2f03edfefce40e1f
f8e524050630f2fc
123ef6e7e72b0659
ff21061cfcd9f40f
220b02d3ed1b241b
07e604e025ee38e4
ff0ac322dfd0fcfc
2fece8df282809bd
09fe291beede1bf1
24de19df03f1e21e
fd07b0170cf91618
42ecf21b600708de
db1de617fc0c1b22
10032207f81f00e1
c347bd0e0a0e1bf4
dbcc14c53a1f02f2
e50f27fce5d71f12
00ebfb08f0ddf4c9
da1ee2fedee80218
08f6fe14f8e926fb
e91cef36e918101a
03dcf4e5e10beb29
f830b0d5dbe31506
d5adf6111e0f12f3
f30cf93fdedbe625
e40845d81ecfeef8
fcdef3ffeb2c1dfa
14fe2adfe61ee3ea
f72ad8fcb7fee54a
220712e243ebfaef
222fe1e305a8261a
12fd13d81130e4d5
e10924fce6d51f12
03ebfe03f1def0c6
da1de401e2e8fa14
05f8fd12f6e629fd
ece1f5ebbc01ff08
1403fff7f10709eb
bf0ee9ecd30e11dd
0ce7f4d4ed26ea03
3b11fb10d5f32a1e
11f523e0ec08e6f3
f4ecf61907320d36
02e3f72a3fd9ede8
031ce30fd9e62200
fce8d525230c0abe
f615fdeaece9ea1a
f1d47ffa1424f8eb
e8fbd7e9d9050b18
ffe820f4f431f0fc
e730c5360d19d312
fcb20ea2121adfdb
ececf5e8c8fcf806
12fffef8f1060cec
c10ee8efd40716e2
0df2f1d3e225e8fd
113de210ca0503f2
11ee2a08fef9b8e2
e122f30002221d16
e4c50e0d0ff8e6c2
f02faa40efdbd218
d2f7e8ea05dd0afd
de1a0f22ca040ff8
320714ff0efcfede
0510f82a18f51a27
04fd0a102a17f1f4
0e0ace0ec2f90b1f
ea1800cb131610e5
e425e630e5c424f6
10c8fa29f76431f5
d9d520edf11d2819
08fd44330a090aef
0b3be616ce0405f3
12eb310efef0b8e8
e323f0fdfb272119
e7ba0e0610f6e9c4
0610fe14dcf21316
fcdaef6825dcfddf
04faee0be1effbd9
43f11e1232c7ea03
ef26d918f5b7f9d1
f1e04b021700d700
fc00eef70bf1fa08
dae1edea0c18f61e
e511c01ecd0b115a
220824f2e0f6d7b8
1f3cd20ccdfaee28
10e903f24007e6dd
c7ef0ef8d9e6fd2d
f7ec02f3e3faeacf
153de936fee9faf1
0b021bd2f61e0bdd
09100612dcf11718
00dff46620de02dc
fffef40ae1e901cf
46f1200537c6ec09
2b101e08ef210d15
eef9250c3019e20f
1910f623fad93415
f915e2f92fdefaf2
ed0edbf618fbf321
f2d0440518e9d4df
ad37df0d1705ebde
1ef45cff1c2602fc
f916cb17c20d1d3d
f9c0e4eed82ae3e7
da44e81ffeec2034
0305ea112f13ecfa
ec03c5fbf4072213
1502dbeb21fc18c1
e9f4d640d4c3ed2a
06e7f21f1be1370d
2e181d0bee1e0715
e9f2240c2d1be70e
1b15f529f9db2e1e
fa16e4f92ddefbef
e707eafed509e9db
38d028fe2a17d7cd
e01cf4ebeee30d08
1dc63df7f6edfddb
e40cf2e5c8de2710
f5d1fde1f71702f7
0108df4af206fd0b
ffe631f2e8fadb0d
c4cc120a32d7fc19
e5e20cf03b21ff22
c811f633ca14f0f2
fbeb11032cfbdcaa
1817cd0ee9131e13
db34f8f0fb4905c5
061cf514e40b0333
e7bffa4814e715e8
e30aebf5d406ebd9
38d128ff2514cecc
e31ff2ede9e20e06
1ac63ef9faf201e0
e91ff0fba5ad2d10
120c22fb452306eb
f02de51602d600f0
2aad221d331a0de6
1325d50f04193b47
050d1df3fc231c12
bd10dc1e0efa23df
242008f817ee09f3
e614f00a0c3a2111
fdcd10fd242713cb
cfea1a18e200d80c
01e03af21ffa06fc
182de91a15cf1841
0dd720f106f2f704
19f509f4ec020d19
b611e61606d8f1c6
ec1cec00b1a83511
0b0f1cfc452309f6
f42fe1190cd501f2
26b4231839180ae6
1c11eef126e30e0d
2cd53119dd1412ea
152ae92fec1a0929
e32be7db44f43ce6
defaed27e7ca23ed
16e320d801fc17d8
12ea1f3fe9043b2b
f308351e2119fee8
e308c2f3fd05dfe9
ffec082e300fd5d3
d203cd20d32f1b2c
1cdf1802243202ec
004aeef6e4e30412
f1da1be4261f0cd9
083d0be7e30126cf
3e090bf9f4f1d7f2
1813f0ee21e70c0a
27d73118e81a0dde
142fe92deb1f0c28
e42ee3de46fb31df
e5e40f01e1e3000f
08ec3efdd702f0c8
fd1ff708f3d1f014
08bd1adce914efd5
180afccaf6d6f70f
2a05f11b0f26d3f9
fc08c912dd041cfc
d40fffcd0104efec
d310dc0ed40f0326
1d0326fff1cc1df0
2616c61ed04442ff
57f0281a270d14f6
e5380cffb8adde16
ebcf06ebe9def806
f020e635dae30131
dcf7f8e7380be8f1
e0e50b04e0e3f40c
05ed4305d701eebe
011cf408f2c9ef12
0eb91ae5e717f3d5
2903fd06e01e281b
0afe0f0811efeb16
c628b7f5bed31625
0503ff0d0833fafd
da35ca03d70bf5f9
ead517fc0405f8e0
141ca2e913e63502
2216050a452a1cf8
dbf625f9d80cfb4b
f5e52fee0d0d16d7
1afee42b050be805
18ba04ee0a421bd7
bd13da103be41235
2010e4d01cecdcf3
3444d5fddd0f0113
140ddce815eee116
1cfb010cdc1d2a15
13040b060ff2e915
c726b5f2b6d50f22
05fffa0b043203fa
f1ff0624df09ff03
10e925fe1420feeb
1930bcfbec131c45
eddc120153dbe3e4
db41da56eabe3a27
eb1202061704b9e5
e91cb81db9f4e5f6
25f80b120517fbe1
f844f8e104efeaf9
03e7e7fa165b05f3
09efed15013217ef
03e513f00fe92105
1d02e226eb2bdf1a
49f50009ed36e4c4
db14f6f716d717f7
f311091409e720da
edfbff22e30afd05
0ae921011b2400ee
152abefaee171c46
edde15064ed5e8e3
0505dafbd1fbeaff
35f44cf8141815e7
f308ea0de5fcfa1d
22ebf80b2e14f5a7
eefce003eaddff03
140420d52917c422
e6dac316facb0c03
f7d034c536ebe3ef
f11b0fe4e2fbee38
0503c0fc081a1de8
f245d218e80bf827
d5e232e8e4fa1111
fc1a33fddeed1744
0af023fbf5e4a336
fb1ddddc0a01fc37
ddb5e914f9e5f8f5
01fed6fccdfaebfc
31f746fc1c1b12de
f00ae80de3f9fa1d
27eef8fe2f16f5a5
071be6eeb8ddf328
17f3220732d91d08
de1ef10705ec071e
04c8f10e010906b5
e727023cf4e0f6fb
0431ed0615f5e8ef
09fff5f81bcd0604
f00e0ac21b34ddae
3311eb0d05ea390d
1ac6fe100ffd21f2
ebfec308ab010703
e6ad393017fed8f7
eaf1df2ff109eb2d
1bfa1df5d607f1ed
b802a333e71a17db
0edbf21213ffe1f3
0d17e6efb5ddeb25
13ed230334e02109
df20e90105e80624
03c5f211020703b6
1607fee811e9f8fe
f9160e0d3504f6ad
e6fcf2d2daea510e
eee411081c2af200
e51af1e8eb06cf06
f6f027db01db110a
e51adb11e6ec0118
14e23bcaea30f7db
0d33f21ea103c341
23e944e2ea25c6fe
f9140c0f16ebff26
ede8fa06d9031b13
cf1bf0fefb1913f0
e0de25dc42edece1
e80dc3ddbfec1525
4203d4d5230cd1ea
1305fae714edf208
f6110b123101f5b3
ebfaf5d4dbe84613
e6df13021425f0fd
2df32dfce21fd7f0
08ed23000cf82add
261f101617d50903
fdd4211a47e5dbd4
d3f6d108f9f3fb27
1be04bf7f7dacd11
011cec0ff0c01014
193e00f60efaed0c
3127e018d3eb08fb
21b336f311fcded2
ae37c320e7d611fd
f619f6f211230b9a
ef1e0224ddd31f23
11e5fd15fafae400
f0ead9e300f70410
13da0dfe280731ea
31f22402e923d7f1
0eed24090dfa2ade
2619171516d50709
0ccd191d4aebe1d3
f5eeedf205eaf430
0dbc2fddfb22fcd5
f50beaedf3c40d23
2ec70ed5fc36f51f
ea1d0700e60b332c
150fff113628d5f8
38ebd2100518d01b
0be95d1907e325f1
05fbe919eafa364a
1def243832dfe300
1306070af513d803
30e519b441f51917
0e2f0c28cbdaf50d
280ef11fd51cedcf
e641f61fe2f804f7
f3f0210b1211d2d7
00f5ecee01e9f832
13bb33def625fdd2
f90de5edeccc0721
29c718d3fb38f124
c501f5f2d118f715
09cef8f819e7efdc
3114011bc7110bf2
fde823f62cfb24fc
33fb25ed04eae133
02e23814f9180b01
f2fbf7532fccf501
f7ff35fd40e4e6e5
dc1faaf5efb9100b
0f0b1c0bfdefd60b
e51c1505cdee1620
22e503d00f23caaa
f0e9f0effcfc1307
09ac12fe0ed6ebf2
0c26f51311e9d40b
3dee220d083c00c6
c600f8f2d11ff913
07d5faf91becefdb
2c14ff19c4160af2
fbeb2bf42d001ffc
ffe50a09bde5b725
e6cd03f924b521ec
e0fffc21f8f823fa
f1dd29004314fa1b
130ab1e1d0244af3
34f81ae423190adf
eafffc2a26000414
fdba0df0290911ec
1c0c15100def0bd9
13e5ef090903f9d7
e71dec11cdda09e9
22ec0f13de0b08d2
0a22c8eb14e31654
0f111505111301bd
c01ee91fd3df2c05
0eec421de01ce8d3
04df0f06bbddb626
e4cd01f425b825eb
ea000019f8f823fb
eae62dfa3a0efa18
013be605f7f9ea13
fd0a240a1306f515
c90fd4fc00eff1f2
f63417ee0a0ffaca
de12f7f6eaf1e211
c5b5141204e9fcfe
1b5212edc1e5f21d
dbf828ba161804e3
fe0a2006baedf126
2bec20f92cfdd8c1
fef7da1a13064cfd
f1e24c024a2bd1fa
ba1bf1e02814e22f
26cf18e7f3edefe7
d3e7d205dbea0efa
06f9cb02f91d09de
0139ea10fafdf313
020a1d061a04f21f
cf0fd3f9fef1f3f5
f2391be70f0ff7c3
d32212fbd3050915
35d745f30210f1c8
edfec91406051405
d7ebe5dd151df71d
01e7f0e4e1e5e92e
fdcf030041fe02d4
1a03010cc605f8f8
42d2fbc6e7f20317
f1e4f1dc0d20ce1a
121510ef1a2b13c8
191dcb1cdcf414d3
28ec2a0611611dfc
2025f1f600ff3a20
11f20bfb05fc03cc
0002e80c02d51027
1cc8291326ebaad0
cb2211f1cc000d12
2fd84bfbfc11eec5
e701cc1a09051403
d8e7e4df1c15fb1b
0517e100d6f70921
e6ef1f1923cefb0a
ef071700f3fd5e1c
18c823f031e5e5d2
fbf202e3e1f9b4f7
1afb30e3ebfaeae3
f8ea27f2e2c80e1c
23e22e1a141d081a
032809eff3ebfb2d
f7f2f0000eeef916
dfe6fe05fdc71409
f03e0bd2141209ee
d12cbef4ebf4f950
02b919fc093b0dc5
0f3fde0eff160707
24bc41b00b23fdf3
0210e2fcd7fb061f
e6f11a162ad3f10b
e50314ffeefa5f21
19ce27eb31e8e4d5
e219e6f708f4fde5
0de3f1e2f6bad1ca
ecdec7e3eef4041a
2a0a12d72cfff11e
0eefcefdf0f5e4f6
15f70bce0c4f0d15
143befdfd435fc2c
03cbf511f6d9e7bc
0441f92cdba9f809
e3d33d0d184918f5
ef28e204dee80c26
2721ffe82af4f8d2
f84fe90bbfede806
271c2303f108f3e0
18efe70af4f4182e
22d1fe11f10ad5d4
e016e9f702eeffec
0bddf5e4ffbaccc7
e3e4cae6f1f40417
221114d628f7f91f
1b32e114cfce020e
1215171ed5fce1d5
f42fcbe81ed9f418
f8f2f13a3c3604c8
feffc9faf805c307
def72af60e2cece0
dc20cf2af9f8230c
19140e12ef08093f
f10fe50719f7f9ea
fd083804fbffbfc1
de2d02e8b2e4e840
0bf8eebf0f23f3dd
fb1104ffef0d231a
41fb300d37f00205
10310364db0e0a14
18e4f5ef31e910e7
212de10ececf0506
0f111422d200dfd2
ec2ccff11bd2f216
fbedec3a3d3b05d1
d034f100df13d001
0eeb0307320edaf1
0a10c70708e92504
43ff23cd0fe51e05
002df1fce7df0733
1c02ece70cef12df
de3201f4e602f816
1ef2fb2a19fdd8d3
de09e6e6d9bfdf2b
0df222f4c905aaf3
ff1f1405d80f29e2
d70d03f8e52f1cc8
13e5ac13cfdff635
eaec2de92c400e16
3909d80ceaeaf7e2
3dcb0202f8dff2d8
cc2cf1fce216d3fb
10ee09012c0adaeb
041ac30804e32308
420c22d415e51904
1ddafa05eafbbc4d
ebfb3a48242502d9
d4110469e90d04fe
26e2fbebfcf4f600
e62acff4d7e4f50f
23ec1305e219bcf5
fe09e12111e5092a
17e920f008d90127
ed25f0efee04de0e
28f712e61c3e0be7
0527eec700072b29
34fe0e2729101104
1920fe02ae0711f8
10ba1b111204ceeb
05ffe11de5d8ed3f
ce0916cfee1ad9da
1edafd05eafdc74d
f0f73d49272e03db
d00e0567ef10fbfa
1ce1faf001f5f800
e8fdbae810de3eee
05bd1dee1b3400ca
f52714f5fbf02723
26fefb1ae80cfcdf
2512d6dbd40bd622
27dc36d21739c3d5
ea04f422fa1c092a
1cfe462042efdfdc
f8120df4be1b2b16
fe081dc10e0b0e02
dd352711fcf6cd11
221e370fe4192527
3025024be908f430
12f5e603f9e30def
f60f05f1cdddfd06
08fe40031727f4fa
ec02b6ed09de36f6
0ab71fe91e3706d0
f82209f5faf1242a
26f8f717f00cf7de
f5ecfed7fe02e8f8
34dd230af40bfbfe
f653100b07ebf109
03de49dd30050bcf
0cfeceebe3f7f9f9
1f011d1836f3e2f1
1c14eac6a0f036fe
03e9f9b907fb0ae6
26e8d20b15eb2c17
15060af0e72503a9
ef2afdfcdf0ef750
f527262df50b1408
ea10dd0fbbcc3925
1deb16f507d421e2
e63e1126ffe1f4ea
1fde01d0fe27edf8
f1ef04dbf8ffe7f1
33e1230fef06f7fc
fc4a0f1104e5ed0a
08de48d52d0802c7
e3ebf5b7f701ee1b
19dfffe53e291905
1a12cd0ce009f01d
d4af140f18dff3de
e838d4f808c6fb21
13e80bf41329d6f6
d1daf2efd9dbcb39
0de402e407f1ecc5
0815eed91aeb171d
3f03f7f20410cfd5
fa090706b43426fe
fdde26edf421f001
f401dc23fdf8f4d9
d6d2ebf11808eef6
e805bd29f6151e28
132135e41a2c171a
e7e5ecaff405ea18
13def9e33b241507
2215cd08e005ee25
d5ac1b0c17ddf8e4
1707bbdebe2ddc16
d9db2f0fe400e712
c334fbe2ebfafc46
32030bf3f3fa18e7
25f0cf15dc16fe2d
17f40304113be9f5
c7fef034f214f116
4ae6f4002e1ad6c3
fe15d8feebcb17ce
21020509361bf4da
ef11bc04c813161f
31e32afb24321b05
141a2ff003130115
fbe603ffc82311df
0b0ffd2712e3f720
e3d40aeb2114c606
180cb7e7bc25d416
d3df2f14e600ec13
c22cfcdcf2fdfe43
33000bf1f2011ee8
b725f73cccf323ff
09e31be90c2f02f1
cd17faf2c9e41d30
cde30604051014f2
33cde8e5fe013125
360d03160f4c28fc
0707f83dcc42d418
d6031d1df207e5d2
f3fcf32cecfc1b14
00fa2d2d2617aeed
fe11def3dd04f22a
25b00f13290c0c0a
c81dfb07ffde11e0
01e815dfe8fafbce
f62dd0091805c316
23e9110d0bfe04da
b21af83acdf023fd
03e419ef0c31faf1
c81cf9f5cee01c2f
ccde0905081013ea
f050d605b3e11d0b
1402181d1c2308f8
eef8abf6f0e31c04
480e2fcbefc5fd11
240ec101ecfbd017
f9de1b1d2944e3f6
feef0334d60ae61c
06ead80819020ac4
e52cd2aefeff11fb
54cdee00effbfabe
ec01fa28d729080b
0bece803032d08fe
0721fb15f7f51635
e306060ef53c1001
122adf1c0a060c28
f80c1cd70f09f5e4
e64fd606bde12308
120322161d230df6
e4f4aaf8efdc1d0e
460c2dcdf6c8fa0b
ee290bc9efe149fc
0b04e7121df613fa
db26d615caf5f428
fe180b0cf3f6ecf5
02f1d6f6dd192842
f422c1092e0ee3e0
dbefc928f9c508e7
e6f239f315422aea
d002ec072d09c823
13f300283b37f4ea
041cb1f2e622f0f8
0ac1ecdbf7f3f202
0f37df380cf6f936
15e9320233f104d3
e33ee51210f5fb29
0bf824d81c3defe8
ed2705caf8e04dfb
06ffe20621f812f9
dc24da10d0f1f321
ff190714efeceaf3
e8fce30512142b21
f1ddfa163df83ff8
eb3cfae804150a01
d2e714dafd0a05cf
0350d300fdf43004
19e233c1f5220fe1
9b0d0c0316dad723
1ce12cfc0bfffbeb
3fe6efddefce2c04
25ffab16151315ca
bcfcdb0aaff7fb1c
17143d090906d8cd
e30debfbecd21404
0add2ee9340c02f7
1f03da0e1a0311fe
f4001703390903e6
e7f9dd0d12142b1c
f1dafb1a42f941fc
f047fae7fe0e0807
cfe40cd1010c07d3
510ae0d4e1c1f9eb
faba413020341f02
f0ff0302f2f40756
07d810ef0effd6da
ee1809e7eb171bfe
030725fe1bfbf4f1
e00bfc170802361a
3fc810da290c39df
020cdc03ed21e114
21340fe2ee0601fa
f60e01dc07f1eb11
0fc323e7fa02f6a0
ef140e02ca05cf06
f7f916f6f10edcd5
e923ed20c9c021e8
3c2142000d0bdcfa
4f0be4dce5c6f6ed
feb73f2721351e09
f9fd04ffe9efff55
06d414f00602d6df
cc2eeef80beb0126
ece51bf6fa01110c
d00cc8be06fcfdcb
12ed0cf34611f2db
fb27debcf1e4e1f8
e42128baf3fb31f3
20fbfe00e4e1f554
0fe5f9fcf117e7e6
e713162bf90d01f2
10ca0eec300febf9
ef0c0ee4eee9184f
2ae32c0266ea00b7
ee03d62401ffea02
230534ef1b3ab6fe
120e092d0df70903
18e9352419f8f7c4
cd2cf8f60fe9fb28
e6dc1400fc07110f
ce06c8c505fefdc8
15ec0cf2480ff0d9
f3fae6fc0adcd814
12161dea06f7e317
062ecef6d5ec4318
32db1ff114fbe3f6
ddff18caffee0519
27e77d191c080cf8
de1afcf70007f625
dab1070723192cd1
e41a00fbea0e2310
c6ed0b020310ea2b
f0ecfc1f0ff8ee26
2d0b0d0b1b02ed23
163021fefecf142b
f8ff1dbbe63c09ea
0119eb41b115e742
3b0721fc210e12c3
f5fff1fd0addd60e
170f21ee0ff3e70f
0237ccfed5e44517
32d521f615fce7f4
ec08f9ffc0b2e514
1e14f602fa2d04f6
fa1519e3d3080cfb
f7c62328e815e3b0
e11aece41bcaec27
0df42010252df804
23171418d1e21643
26fd2fc6f5d6ccf3
f313a12a0be6e522
020e270213db06f4
0111d2ccede0ed20
49df1513322df5fd
f904e614de27fe02
f1d311f82a11fedb
e8e3f021d313edfd
11aa03dbe4e9d1ff
eb07f602bdb6dc0d
200febfff72c03f4
00181ce4d20d08fc
f9ce2429e415e8ab
fd2dd11f02fd3305
30c20dd70b1311f3
0b070ff4d4ffee0a
eed93ae7f4f4e4dd
1423be1929cde519
300426fc12c40f10
f731f2da31de0319
0b0000f94ae516d3
ff08ee16d1e30556
07ed17e65b260dd3
fb2103eff5d80be3
04e8d5111c22fdfd
b0d9d6fdd5d50c10
d8021e1e08d512e2
d80308fc07dcf906
161b380a0b13c6e1
f929d22006f9390b
2dc510db08120ef6
0d0b12f4d4feec0c
e8d63af3faeceae2
1d020319dccbde13
f2fcebf923e6e10e
f211d912f01016fd
3ae3ecfb06191107
1befa501dab90ed9
25c905fe0fd4dcd8
01fa17f8eef10911
0a0c1bfef821f0ce
0504e819ee0af12b
3c03f32d0afd1ed3
081ee6fff1d60f1c
42df2adf4503f0f6
d735dcf2f2f13153
f5e9301804f1f4b8
083719ec05e2e111
01f961d4f409381f
1805031de5c8db10
f1ffeefb23e0e709
f813df0ef61314fc
36e4e8fd071e0e00
cc12ee0df8fd0b16
2a1bfdd400f0fb14
e81e111317f81a1e
def11a0422ca0eae
3417eb052901dbdd
151f32ec2925e9f4
eb17def0c3111121
e5cd0cfaf22c03b6
df18d1df08e0de2a
0abe131c1a400a34
d3114a0ae908f134
1a0c1b05fe24fdeb
c933eef9f8e90823
eb1235200921d3d6
de06c42db8faf1fc
f7f82c003302d50b
cd14f204fbf70919
2a1afbd000f1f111
e21c041211f21924
e5f5120526cf0cb2
f8f9d7ffd3f9da29
e50727c6f5ffbd0e
b92c12d9b414dc2f
12e726ee4726de12
093a0c1cf1eee022
e4e1ef030c0b10fb
f70beffb32e3e805
06e51907ec38e2eb
07efd2f2d7d8f753
2cdc310401ddeef9
f007cbf4271e1416
0bf6362c221e3328
eef1f920d2da21fe
31110f01f506d1f1
002cdb14f3ecf344
1df3eff643f707b8
fd00e205dbf4dd27
e50628c5fc02b80a
ba2e1ddab214e62d
14e622f7472ae513
051cfc2faff4e6f4
fdf567fefdf6e4e0
1b46faf5f71203d8
e9d51f1de724e713
e83104081cdcd826
1f11001000ece7f7
dd01e5f3f40b1330
dcd334e8f4ff0dc0
ebe7fd0606d61708
30f0022b322502e6
fbf4de28d5e53cef
0df609fc21fffbf6
fdde2ef7f2ddda53
29ce34eb23e821eb
d1fdeffdf8df04fb
1cf01af9382ffaac
0820fd32aff0eaf1
01ef6a0100f6eadf
1946f6f9f91404db
eed1231fee1fe211
0b2eebbfdfc5fd1d
0610e6f91d1500e8
d7fcc6f9c300091b
08c903fee6cdf312
1fe3d8ea14f10545
09ef2b1e1128070a
d4e3f6fadf19e7fd
2af6fd192511ed1a
d326f900e7f64416
0d1919fa1524dfe3
b662fb2406e3eb27
e3cd00c8fe141bf8
f716b21aef24202e
08f0ff29df0119cf
030aee28e9d30f30
11ef42cc2a293b02
0e29e3bdddc3fc17
fb0cdf001a12f6e9
d6f9c7f6c5fc1023
04c00efee6ccf00d
ef49f903f6efdf35
460111e608dc13ed
ee34ea19e60d01ef
e0ffee1a07ed04df
cd31cd1ce62ee534
fcf911143f1bd7f8
e006bec3e6ea0026
05cf25161a0ad917
c8233133fd132113
eb101ff1f51c0fd9
fdeecefc08c71020
24e3ea0d2a0a22e9
f91aedde06e1fafc
d8001d072041cae2
0f1cd00ff5b50105
32290ec8031401ec
ec4afa05eff0d035
430111ed00d818f2
ea38e81eea0c04f4
dcfeeb1909ea09e2
1613e300eff6191f
d906f0c307d813ec
12f3e5e3ccc9ed28
cee1171ef7c8f0f5
df42f6d7e4b5e50c
16d42c060136f9d9
d0d7d7e7d41c1bf5
f91203fb06160221
b30bedf71b0400fc
2ccb0eea2900f3fd
fa31ed04efccf922
161f1ffd36140bd1
df1fefc20109ea37
2adb13d5fcfdf4d5
0338ee46dce11915
1c1e27efea30ede5
1719e5f7ebf9101d
db0bf2c408d614eb
14f4e0e0c8c1f131
cedb1b1efcc8f3f3
00e304f2d914001c
050051c5f9240302
07280720e1e71854
06e31407021aee15
e82415fe28dc2f25
24f608120d4b14db
e329d332e9fcff1d
10effeeb1c284f04
0a0cc40affd749ff
1314181c1eefd4bb
c9e4e0b7beef0b10
0de12f0e0407110d
062cd3f10231f6f3
1414ddf91036fef4
e436e2e5faf4e52e
fcef08dc3cdc23d7
08e707ebd40a001f
070250c8fb200205
022e0619ebe21e54
0de51007021af218
fce7f917d3e5f711
39eef9f2f20202fd
df240fe8ecd2d21d
e81728f30c16f11a
0168e5ebfd11fb2c
27cd2cd80af71c20
d516f421d3c1f127
03fe31e021f70ef0
ddd9f4eb10fc0337
16d7184aec262dec
f6e70c18f6fae419
470656032500edea
17172400e9134037
e7f216f11f1ed4db
f425c4e7ff091818
daeb16073321e5f4
ffebf81ad2e6f608
3df0fffbef0500fd
e42811ecf3d7cd26
e81526f10619f712
d8f7ee08ecbdf0f3
f8f920d91bfd081c
bb1519f6eef40a41
01ee2f03f9220a08
eb20e21aebd9d604
ce8f17051aec2cdb
1fe3efe3cbe40ffa
0dff06de41ede0f3
d825c7b6efb3eb3b
3af41704d6250bdb
f03b07fffdfc1a42
22f8feeae5c9d9eb
fa1acc02cbf6042b
1d2c1400041a17ec
09f9d418060b110e
f50a05fe1c0adfdb
d5faeb04f1b6faeb
f3fc1fd919040f22
bc1c16fbebf20742
faee2efbf91f0c0b
2742f6f0e9b5d644
47fa18e81818d4da
2a0311e9e02e2131
eff731050535d2c9
0b1bd2ef23e1e607
e6e9fefb2e120b00
fffa22f6fafcdf07
1ce90a1d0d0cf9f8
c804e30cdb02000f
5dc336b3051a2ccd
ccf0ebd9f3c020db
001e26d543f0f1fb
d123f90df6f31014
fff424cf0a0705e8
fc05e1e30e17ef1f
11e0161c05e80908
2c47f4f2ebb4d643
4bfc13eb1b18cce1
28000ceedd2a2132
f1f52f050333d6cd
e821cbfae9c4c55a
06f634fd02d4fee8
fc220816f3141111
ef1824ac151df5f5
e1ddd903fcefcfee
fffa272af4421db4
f2fdf3dddb09e9de
22e607131a31f2ff
d61cf5f8f3be2cf3
0c0c19f253e5e7d2
e5f6fbfcfdfbfcff
fac127d4000c06c1
ce15e90ec7f21e18
e6e31105241ef322
d13610e82614ed30
0aeafd04e4f9d6e4
e924c9f4eabbc55b
0bec36fe09cffce0
f91f0c18f1110e10
eb1b25b30f1ffaf7
02f9f605c708054f
f7dc15fe0e1319b0
d93814f92dfff5fa
31feecef182b1101
162ce0fed5d8f70f
eb3431241e1f01e9
f2f0c8e1dbd23835
fe0630b02102e413
03f5f7c901fa04ed
f8d91fdf23ee1dd7
e621c5deeec21718
4ec7d7391008e6fb
eb09e4131cdc0a0c
1ad815e011fa22e2
070fddfe0038f814
28f4fccbf62603f9
fc00f107c90d0153
fed712fb0f101db9
d53518fc27fdf3f8
2ffff7f41b2616ff
01cce4f2fd251feb
f7d50fcb1504f7e2
cb1c12ef2bf3fe68
31ff032b154c26ea
df06f00029ebe509
08001401341011c4
f024e922db0e0b30
27e53603f50209db
121f990accefd538
2408f7041019ca04
ec08ecfe00df25fb
0af92a1a5016f722
ea0d06fc000ff718
e7eceff40d44170f
fa2cff0504fd18de
f5dd37f8301a05c2
0dccdfeff72022ea
f8d20fd10c06f3e0
c9280aee20f0fc6b
3b04fe31104f22ec
07f9f310cdfa12f5
26fb26f00c21fcf6
251f10dd199f0c08
0bf3f3dfe52dede3
1d1bdffff2efce0b
29dc3dd408f5efdd
dae6f100dd0711f9
fc15261aed0f31df
d416df16f2fef307
02eb21fb37ef08f6
fa2e4ef9d81b1453
041c24fb261af4d3
c50b0811fbee150c
1fd704fd2e17ece7
1018bec3d5e6f007
46b9501bc80807d6
0afaf117d0f90bfb
28f92ae90f1afff5
2a2112dc1ca0100a
12f3f7e4df33e3e2
063cddee33e31d01
f9151bf90e1101f5
f409d0e20420e607
0b0a00f0f00dfff7
d23b321ed5f5faf8
141633f6342a0dee
fd14a3e52a0b1350
fdf72beb470a0116
ea1dd203c8c20129
eee3f912fd03ebf1
1119ead5d5b2d54d
34d40cb20c2c10f6
e518f108ad05e81d
3426fd21f8fdf4dd
d10302020503000c
fef2eb1a00f6d7ef
0738d5f034e31a00
fd111bf70d1006f8
f80bcdde021ae008
060f00f4eb0f01f9
0927e1f1080639f1
f2ca35e228f5e9d9
cd28ca090a000615
2eda42d911550be1
a8ddeaeee6e3da31
fddef70f3209c6d1
e4041500faefeefa
04d70d132a0cfae9
d8f1b9311a0d0b43
f2e50206250b10e8
1b2019fee5e81a01
2009ebf9e9e320e3
01b814ddf2ccea01
2fdc1917351be819
1e08c60911f6f425
12f435fa0f1835fd
0d2ee3ed080230f9
ecc930e02cf3edda
d527ca0709020419
2de343df0e5509d9
f11adedfeae0cd04
12f439e6f4eb0ee1
23facf1cf9c913f5
d5ddecfd0a1cd71f
d6331e26cefd060f
130a1b17f8281ac9
c31e24fa201ddb22
22f311302f04dfe2
bce89cc9defb0209
e7f1e8fa1e2102d5
dcfa24d500f71831
efdb32e734d2fcfd
d9fcd72beef80739
0de81809f003fcec
eff90517f1a7d90c
0cd737ed2817ebeb
f613dcdff0e2c905
09f641e0f3e809e6
20fccf1bfac916f5
d6dae8f8031ade23
cbec0aeee7e5ee0d
08b031d4332a11d6
2eead1170a061942
0ed32822370b17d0
ce2fdf1dceecf9f3
cbdc12e92118edd4
e10d07e9d912feee
f7033d29123ee6eb
0126ebf92c1021fe
08ee23fffb1703c7
e309ef15c1eb051d
2cd5d91f05fe31e1
f4011e07e8ed0cea
2416dcf9c71b1000
17f3d2ee15e6030a
3d0f57fd13e7f2cd
ccf003efebe7ed04
08b435d9332f1bd4
2befd2171005184d
1cd929253d0b10d6
054fd905251e2d04
edcc1d28131e23c6
fa36ec18f20df911
33d8ecfd0ed51aea
c80702f630ec0e1f
f509090b183004ee
fe08d438ee182e0d
0c1218ef24134cc8
04f8deeecde211fc
e1f429fcef0b1008
c819cdfa14f4e514
011914f51735d110
0e06f3e2f4c5d81b
2fcb02174135c7f6
d2ffefe6ecf51539
422115e632fc0df3
094bdafe2b1c2a03
e7d0201f151c27c9
0038ed17ef02f512
35dde9fa0dd219e0
c417d90fe90a08f0
030426173402fc00
d904fd1e14ac0116
0ceed4ed0f1a07a9
ed02df060502070c
eee914c400bbafd1
e9fc13ced8d02f24
0df82c1a095216d4
c93811dde70cdbf9
20d92b1a120b3ac5
0309e9eacfe1c7ee
05f315f6e716fde7
000ad906cfdbfc1c
18ee2d1311f6f60f
1403032d0130df01
f7ec310df62bd9c9
c518d80bea0806ef
09062c193409fa0c
d10dfb1515ab0611
0af0d8f00f1b02a9
bf0c16e4fafd0c41
f4e7fbd525230402
fe1a04160ddbf6e9
24182de724fcde09
1d0acbf1010e0515
07073dfff91017bb
db0ca501d2caeef6
1eed0c015c11ee09
f925f0eb24f0001c
e623111d2618cbfe
eff5d707dee6f100
1cee1bd9f92113e2
ec0d2ce1d12fe73f
47e534d3f0ea22dd
2d0f1cd620d8fb13
30ae25130506e7cf
c21115e1faf70d40
fce6f1d9212502ff
f91401170ed6f9ea
1f152ee924fbdc04
f105f4acbe0bf31b
f2d31be932ef04ec
f82bd3f6e4b6ec4c
16fd01fb0ed803ce
b72ae3ede901eeeb
1e0303f71002ebdf
dcf5e9f1eadf1328
26f3e011f50d10ee
1808dee70ee6110b
c5ddea012af2f4ec
1016d9f00cd5fbff
2b2625df011f06f1
ec1bfe2d3dedef62
03e34dfdf041efee
ef1def01c7f0f6cd
3b162dc70510f8fb
ef09f5aec110eb18
f3d41bea31ed04ea
f733cff4e4b8eb47
1800fbfe0cd4fec8
3432f9e7e1f8ff30
13e72bf3142ad6f4
c8dbef14fbcb022a
1bec0ee936e8fdf7
1fffe5dad4eb2ee5
13c3fe141159ceee
e3f6c7e50ce8f706
140e0e0d11e7fceb
e404d3e409facc38
27ed3cd23f2248db
cffff20dd318d911
eaf6d911c22c26bc
fd03e919de00fd0e
1008010add13e3f4
011ce1fde0feebdd
2bd21ce4f3f2f1d3
3c38fae0d8f3022d
18ee27f40a2bd1f2
c2dae91afccd042a
23ec0eeb32ec00eb
250bf7d8dbeef064
1dc729cb01f308df
e61e1abce8010916
0b20f7ee1e1ffab3
0a04e5f6e4f0101b
11e222ec0419eef7
e5f8d60417e1d2f4
410846ea06201a2c
e92d15d006e20eed
1d12fd3dfdeb10e1
d822fd09ddea08e8
c4fe1e190b3b36f5
00daef10fc01ed4e
25de2dde1f03e5fc
c4230c0c05f324ff
0cd347ce2504d7dc
2b0bf0dadce8e95e
1dc830d004f507db
e6181cc2e8fc0014
0c2200ef1e1d07b6
ebfa25ed01eaf52f
0bf044f6320c03be
fa0deb02fed1d816
edb4073edf340ceb
c726de1eed9fce10
1d0cfb034413fbdf
2305c406d00c0c08
0cd8fdebf7f3ea1c
f4f2f50bed03040b
0af7fa2ae90bfebb
c60ec006f824f0ed
10111ef81a3524e0
decbddf6fa00140c
24f1ea19f4eccfef
0a09e711f9e6111e
0e9433e41efdeade
f2f625ed00edf333
09e348ef320a05c1
f80de203fedbd70d
f5b90737e1390ff1
e125f0291fdb1c0d
fceb05d61d251cd3
d8e1c2fad6f01e26
5b10ebf20836f6f6
ae14dae10ecd12e0
edec4e062ffdf7d5
f209e60af7f9e338
1d111326100bf408
3319dffec1030816
2afb1f0bfa2f07c2
f239fde81121eb13
21b80af425e317f3
be2d23fdf3003621
ca240b250b2b2316
04ffde140004041f
e00219fc121f340c
e12cf42623dd200a
00e7fde11a2123d5
deddbff7d9e51826
530eeeea083bf1f2
c92cced40bdb272a
08c03adfe30804bd
f4e50afb0de903ee
10d315f5ff2e00d9
f736d1ddf4fd0b16
0b0506f7f5f7dfcd
b9e6f012d9dc0c04
fb0925ff0f151eef
1513dae0c320100d
ecfd020918150302
1325fbb1fefbea2c
10b915c719ce1e49
f20ac627cddbef2d
163dcb0c19310e05
c0f7eafcf2e0001b
16ee16eb0e11fdc1
c525cfd70edd2c22
07bd38e0e60a07b8
f3e70c0415e406f4
10d917fa012e05e0
01f9f3eae6082907
18d80b13332a0d19
b9deee28ebfaf4ff
e0221c05f0f25700
e9e704021cd7f70c
07d10dfa180e06b9
e5faca14f91c4510
f0d7e502e5e200fe
201aed0601be0732
4ed23112041f06d2
f810f4fbd9efede0
0df4f611ec1bffd8
e939fbf4edd109f4
fff538e61bf5f9b5
fd19cdfbefe3074d
4d002133421b2000
04f5ece8e8032cfe
08d905113929101e
afd9f226f2f2f404
dd211bffeeed5303
230ae8ea0cfaef05
03f2e9eaf1164214
d928d9fc130220ca
2c0af60a3832f9e7
c12602dfcc16220d
13022a0007f70ffb
0435f0d726cd1021
20f2153647000eee
ffedd90e12e01efa
e6eb11150425eac7
f2ead637ca05d710
1bd331f715cd0ec2
f515e50fdef4f4f2
0c04dfc4f93316b2
02fbddff0cba083a
32e936140a24f3e4
1b0de6e904fcf307
02eeeaecf215430e
d721dbfb10f919c5
2d05f1103f35f9dd
f639ceee2907ec18
07e034cbfff3bb0b
b70a0aecf6bdc813
02040b2e091bfad1
19e7380eece9222a
0dd2253031fdfeda
e0e30413e8eadf23
fcee35da3c171fe1
29ee1fe705d2e828
2fdff4fc111410f0
d4eccbe81e011511
f9d21ceb20fae2fc
e2270c17d8e633f1
101a3e141422fbd6
ce31befdf70002fe
0ae43014faf746fc
f436d5ef2009f21a
04e535cafdf2c206
bf0506ecfabfc80e
0108082e0b21f9d0
fc1ae31408ff00f4
0c0f0110ed171ae5
fc35070dfee6cc2f
06e03a1c151e20e9
dd19f9f31bf224fb
233246d31046140b
fd03d313060f1340
1b0b361511effd02
022ab9e3efc9f234
36cc201707d5e6c5
c821f423ecd9ee21
0be7d70a174bf8fb
e2fbf6eb1af528fb
25e81b3f38ee08ba
290ef447bed7daf7
f916e50630daf8f7
0119e71103fef9f5
0d080513e81d1ee2
fe2ffc0bfbe7d02e
04de3d200e1e1bf2
