eb21f80920cd10d7
11f5fc0fdd23f827
f8d5d3d2fcede347
1031e6f90f041905
d1c611f5eaf6cffb
141222f6adfd30ed
0016f2cc05e6c11d
4ff72624f9241dfb
f702dddf0d1efc25
fe06b82313f102ec
0bfdfee0e808ec1e
2438fc13f90a04f2
dc20f70022d4c6f8
ea023b283742e31f
df070cdc2706ee40
050510e4eaf02c0d
0321e3e21b091612
2b2501291125f3d6
d80721e00cdcebdb
190115ff11f1ed2c
031718f635fbda25
01e1c90f1d103ae9
ed00dbd5e5ebdd3d
1d090fd8eff335f4
10a5e1d0eaa7f61a
21e7150ff30ff4d3
181dc0e9e8edfc00
243f0c2ee31901f1
0cfaf3bd23bbe0f0
37120200ef1b2f08
a8e7010011f5e9f5
050510e4eaf02c0d
0321e3e21b091612
2b2501291125f3d6
d80721e00cdcebdb
16cfef2e170223e3
dd0fc90ce4c2e111
392114fd1bf5f200
bfe9eee602ec0435
330f03fefe07eee8
05faf8dd04a6f22e
e802ed0a0110241b
dce4fdb00c3302e5
070c0209ed2d0127
f1d7cb10edb3f213
13f30a17c9430efd
dbeeec10f800d904
e6050209db0e1317
e8231bb1f70b9922
170134f9eeea02f2
10e71ade41f1e71e
16cfef2e170223e3
dd0fc90ce4c2e111
392114fd1bf5f200
bfe9eee602ec0435
030207d90c00e809
c9eefdc3fbf6e004
1e3f0c35cb1445f1
f6ebef1303f31132
2320243bd624e8d8
0af2fd10220dcee1
2e11274d150b3c08
f2fb33d8d9e6d0f5
291b01f9fd1421f6
f208cc06dadff302
06ed2cfdf3f92726
dffaf4de21f4f3f9
3af926faf22202ac
2322f0c507d61205
37f9d3f9fe4226f7
202a12f402eb1933
030207d90c00e809
c9eefdc3fbf6e004
1e3f0c35cb1445f1
f6ebef1303f31132
fc1a0ae2ef09fee3
01e21329f3e3d133
16f51115183805fb
ec2609effff69845
090f1014dc2414eb
d9d7dbe307f60735
0d050926043a244c
0510ec0a37020ae5
17eecc0b0d08fef8
e50ae7e2f7f00927
1c02f81ef80d09fc
cddbd6d614ebd7cb
2ef0ed5fff160fff
09dc04dc03ee16fd
f8fd42ea0a164b19
b501d4ee05000f50
fc1a0ae2ef09fee3
01e21329f3e3d133
16f51115183805fb
ec2609effff69845
0e255a19de1a260a
01fe1c09e5f1c81f
37140d14fb0803be
dbfb0af70716eb12
26ff32212f33feff
f214200c2dbc0826
1ae60515e1d417f8
ee07f3baffe1f214
fd3804364215d30c
d3d619f5d7c7dfea
2e17e817d02837e7
f6f204e018fd0cf3
02db07ecd01c28f5
03dafde913e2ed0d
fcdc63111e2312fb
df2beb111115e604
0e255a19de1a260a
01fe1c09e5f1c81f
37140d14fb0803be
dbfb0af70716eb12
520c0212f71c17c5
c129f1da22f30632
ede016d3052b041e
e122e4dff4ccdf12
e60a050a1a1ee326
fc00d8d10ae4e50b
30cd272ade2d2bf3
eed112e34ae4f810
1024160c01f8120c
0ef6d90cf6e7d829
11163400f6ea101c
c5053600de032001
2f24fd332cfe21e4
0be401f722f0fb2f
fe0728362cfb10df
eff3260b1cc1b4f0
520c0212f71c17c5
c129f1da22f30632
ede016d3052b041e
e122e4dff4ccdf12
2b18feef02f603f4
1719d3f732f90218
f4fdf36ae9fb2416
311eedf509eaf225
061137d9210e3113
f1071de4fcf01e20
12fb1227d92d04d7
e0bff80cf0eeae1d
06d6e623fc344508
d014d90426e30903
06fae51d0a2627ea
e8f60108f1070522
253bfa02eafc1119
abd0d6fcdbfbe8fe
3bf70729112ef5f2
dc1cbad2fdbd0c1d
2b18feef02f603f4
1719d3f732f90218
f4fdf36ae9fb2416
311eedf509eaf225
19e0f202f01f1fbb
3d01c8e81ae7d50f
26311811defe1602
e301fc1124def608
0b03f02ace49130e
ffbf35faf612cb0b
221f16fffb0efae1
0717dce5baea0017
55de16040deb17e7
f31903b1e909f8df
230901ecd11119cb
ccfd03edcfd2001d
40f622ea0221e60b
d9e7d3e923da19ff
d7032724230035e7
f017f2d4f8cfe0eb
19e0f202f01f1fbb
3d01c8e81ae7d50f
26311811defe1602
e301fc1124def608
1204241d0316fbe2
171520d628eecf24
22cee31df2160b12
fa0eecddf3190519
42220e080d1528e1
f1d5f4de09de1c05
01e2ceffdaebe314
f012c2b9f6f2f80c
3af82ef3f8fa1a07
dd232319f7cbe503
21f2f8ff231d4709
09f1f2f61406d21c
1bfc4517f85204fb
e4d2e3fe15deec2e
e7364c062ff62a16
cae509f901b71447
1204241d0316fbe2
171520d628eecf24
22cee31df2160b12
fa0eecddf3190519
f02000eeb6172dd6
e7e9f709c7ede32a
2ed822f9f7fe190b
250f22d21ef60ace
1cb8f6180943fde8
eef2f2b9280bea05
14364e1801eefd00
e2fed2c90facf203
f9db0700ee1b12df
e8e803db2b06ea24
250405fc122111cf
dfffe2f50807e6f9
3515171b1a17db05
dfcb12eec6ed0814
33ff19e0f82c17f3
042becf8c8e1ba1d
f02000eeb6172dd6
e7e9f709c7ede32a
2ed822f9f7fe190b
250f22d21ef60ace
1809fcfb0a1817f7
ecf299f60ff3f80c
651e0154f21e0ebd
e320ee0312cfe6f2
ecf63afa09083fc6
ee02dffa120a1738
161608111e304709
11fe25e20c182017
faf8f2220df807ec
cd0721dbdffc20fa
103e2e181f08ebe9
eef7d71325cfc70f
edeaf5efed2bf5e4
f0222fe020cafdef
2ff91f0014053c09
dd13dbeef5d7e2e9
1809fcfb0a1817f7
ecf299f60ff3f80c
651e0154f21e0ebd
e320ee0312cfe6f2
15faee05f23714f6
e904dbf8f4e51a1a
23fb0a1d06291f02
0e17ede4f0c3e10c
020e1f30e8f70a1e
da26d90f3f04fd22
37e4031a261b6807
1613f227fce3f6d7
1511f4efcb2821c5
fafba0e838f4e9ec
140d231d381814cb
aedbf5d7d7e1fe37
32f1f81738f2ed01
1ff710ba1beb09ff
250904e70a020fdb
f3e00801ff0b0a35
15faee05f23714f6
e904dbf8f4e51a1a
23fb0a1d06291f02
0e17ede4f0c3e10c
1f020e0efcf612e2
fb06f9d6f9cc000e
45252910ef2323f4
d80df4e031f2020e
08f2f5f2f83b0ae2
d7f2ba1fd6cccafe
11f30613f01efdf5
f0e3e1fbf2efcb2c
03ff2327f85de0d7
0efcf5ede7c4fad8
fe30204303d9e805
e12307b5d306c025
29f816dbf02611da
cf4a1bea1bf6d50c
0311ef14f4d307db
04fde73ce01910e5
1f020e0efcf612e2
fb06f9d6f9cc000e
45252910ef2323f4
d80df4e031f2020e
5805bfed034310b0
efcb09e60c15eb0c
0af8fd10c82709e2
fff5cde9f50cfffe
620c372de6ec12cd
092bf30015e0e913
050c4b0d2a2d02f8
f31414bce6f3ee37
1de928fd040d1be1
0e33ddf0f8e0110c
20f6101516ee24eb
05f126fa12d508e9
18f7daf8db053526
e20fe001dff7f803
0721560c1347f517
f9f0e9f9e8dae710
5805bfed034310b0
efcb09e60c15eb0c
0af8fd10c82709e2
fff5cde9f50cfffe
36ca0e1b0434071b
c5f8d0d0eff2eb12
e450f6180f2c1ac1
d917d113ec43e109
112cfb1b11f700d7
e00c17f910f5ef09
ffdf14ec0d340fce
f005b7e70eece22e
eae647fcddfcf8e7
33f6f5f804d9dde8
4315041bdd051eea
edfae709e4d518f6
18111b38f5240df0
dd2824e1fcf1b9f8
12e2e21a0a1ae3cf
c7fbeb27ecc815eb
36ca0e1b0434071b
c5f8d0d0eff2eb12
e450f6180f2c1ac1
d917d113ec43e109
10f40ff60214040a
d6140df6f31e1933
fd16f5f0fe070ccd
f312e4feda02d70b
0ffd081303e4f107
00daebecddd5d6e4
0cd7f827222502ea
f80fc70b1b09edea
fe1207f0e1051e19
d20ff9adfed9d010
f1eaf701cf19f2ee
df14f3d1fcde2065
321e1ec6194cdd21
0c11e8e3f8eb0e20
38172c23013d54c6
b7f6cee10eddc51b
10f40ff60214040a
d6140df6f31e1933
fd16f5f0fe070ccd
f312e4feda02d70b
eff92ef81b001719
dd0ff1f22bf00401
4d0c2f1f3500ede5
0b3ad4eee303f800
0ffd26f1df23edeb
f4f3ee2c212fd82a
19e6ff10fe182720
e9eed4cbe1c0de21
06e5fd21f634f6dc
e50f03bbffe3d842
042b0a2ff52117ea
b8221e261bc0fb2e
17341105f921f112
06ec020df7edf6dc
240ef8f551e912f6
f527dad60cdde64d
eff92ef81b001719
dd0ff1f22bf00401
4d0c2f1f3500ede5
0b3ad4eee303f800
2ef6fa0c0e270ae4
d9fc090aedc0042d
40d7f421171aec0d
eb2e01b3ebe635cf
310a20f1bdf9edf4
f0f3f4f4e9f8c442
120b002df22afa07
daf5cb10f1f5fdf7
d91ce40700130ef9
c5e5bfd9ebfac329
0fed30fb1f2529d4
da0a0a12ebe70b1a
fdea37f3cf2526ea
0f17bf05ece2fe10
190a2621c4ff1ad4
2b0519f2d323d104
2ef6fa0c0e270ae4
d9fc090aedc0042d
40d7f421171aec0d
eb2e01b3ebe635cf
05fa1b0f10232af9
d30cd604f7babef9
0ee1ed2b22180bce
c81b0c0912fcee3d
10230afe19df1910
f8cccab3ffcde6f1
ecc425ee1f17200d
eef4f7e0e9032018
04dc2cf31b1c22e3
2037d603fee1f224
31edf02e2a1811eb
e5d3d00a13fb220b
28d9fce3d31ee6dd
fbe8fafefdda20ff
1b29e4efea12dee3
befcd6b92610ca1e
05fa1b0f10232af9
d30cd604f7babef9
0ee1ed2b22180bce
c81b0c0912fcee3d
31eef9ffd738fb05
04efb7cf30d4f5d9
1fc83040ee2c2911
c9f00500dccad71f
dbfce80e5401e7d7
eafa14ddf705ecf9
10021ee33218cde7
d1fbd7cafaf50323
ffe6ede5fc1c0bf1
e8fb0405f000dcf2
40d01701e6f7dbcd
f8f6ca132204db0c
0b110920151829dc
18f1ebf018032241
1eda2bfe0e1c46e3
ddf2e80bd9e0ed1b
31eef9ffd738fb05
04efb7cf30d4f5d9
1fc83040ee2c2911
c9f00500dccad71f
e526384528f50bc4
d0f9e6ff21f8e0dd
141b11111e45180d
0c35e5f3f2fdedf8
fa14d8fdf03402d4
eb23fd0fe0f7cb1e
23de2428e0fcfed9
ff22fad435e90566
060bf3f6092539cc
d504b404d40005f9
2de721f922f3ead9
cf07f3fbcef0f9f9
1aed011fe517deee
dbc9231e04d5d007
1eeb1f06e832e9fa
fa10c8fbe4effbdd
e526384528f50bc4
d0f9e6ff21f8e0dd
141b11111e45180d
0c35e5f3f2fdedf8
f0e42ddbe212eece
0cf3c2ccfaf5123b
20e3fec5160ff0ec
aceae407f4cf1507
2bdf1f11ef310900
0c2310f9cabacafc
40082a10081935aa
e6f7ebb9f6f1f5ec
e3eae315f426d605
dd1cf5141ad1f4f7
35e2eaf82416ffdc
fb01d6d91028ce1b
210d43fd0129260f
f40b16d70807f013
050916090bfa0507
02d6eeefcf1ae934
f0e42ddbe212eece
0cf3c2ccfaf5123b
20e3fec5160ff0ec
aceae407f4cf1507
380a27ecd92bf5c2
08e508c000f6ea24
14ea100717ef03f1
0bea030f09d1f517
05cb220f1716d3b8
234017efedd80e14
0df0f2cdf428ca23
c6cee6cf1b0cbf0a
3d0ff604e00020d7
ea17adee02e8dd1c
2d10092417232424
cf0df010fdf50d0b
f3c420f2ff0d33f7
e0e0d6f9f1f0d71e
0dd01c0d3b1bf8ff
f6eddcdfbeec0611
380a27ecd92bf5c2
08e508c000f6ea24
14ea100717ef03f1
0bea030f09d1f517
1ce8211804f3e803
cf57171d0717d519
f5d31403f6efff0f
c311cfeb28fdd90f
221621fc0b320e00
eaf3f60ff6f90d09
1c081514050012fd
f8000522f8b20420
eff40ee309192cf5
c310eaef1600f62c
fe193a37ee25eab8
f3e9f5dde1e9fb05
fa06270cf826c13f
fe03fcdbd1e3df4a
33caf2011115fcb7
0ad7deeaadcbc116
1ce8211804f3e803
cf57171d0717d519
f5d31403f6efff0f
c311cfeb28fdd90f
0deb141d0d4610da
d31fddee11cd1506
02361442f9e9fe18
ccf8d211ff36db0c
f6f92603eb34f3e6
f922f3fa0601fc17
08e5121f1c042fcc
bb0ac7eff102f811
17100e051a323cbc
2e15fffbd4ecda2d
3ed717d34522e800
e2d033200b0bf42e
08f3ed0bee3bef20
feefdbe63a021313
2ddd2ee6243702ef
011ff4e1ddf800fc
0deb141d0d4610da
d31fddee11cd1506
02361442f9e9fe18
ccf8d211ff36db0c
fc110af026eaf5e3
0beee3e10aeee1f2
4cf21f131f24d5de
e8052c08edf704e5
27e5eaddee1afecb
e40ac5fcfcd3f907
1ae2fe13eb1fff07
f133f10dece1c115
04cf140c0f391901
f80ac9d6c205ed3c
20f1f6d9fdfeefcf
ffeabc01f5bb25ff
1eda0829f50f320a
e2edb3f728f9050d
25014c21e5fa0cdc
1ddd39edbc05e149
fc110af026eaf5e3
0beee3e10aeee1f2
4cf21f131f24d5de
e8052c08edf704e5
30e7f209e5132bef
1e31edf9c39fd60d
0110fde3fd3410dc
e816e60f0517142e
26f134221320d803
e2fecf1c02f1f237
fde71212d80a04f6
f71fc202e114ee2a
1bfd18130500dbd3
f9ed0bf6160618fb
f728be32fd0bf5e9
e62410f2bcc40216
23ea38060ffb16f9
dbffc1e710eedd1f
13e30ce600025b2a
d5ded1efbed92915
30e7f209e5132bef
1e31edf9c39fd60d
0110fde3fd3410dc
e816e60f0517142e
f3fbd317010517e9
ea02c7f0ddf9f140
22141be50ffae7a1
c00cdfea14f00121
120518f30c330425
c93f0be3eee50833
111a1dd91f09240d
03cfd90cff191af0
0501110f3ded0e06
e531d42fec08dff3
12fa4937013e15d8
f72e1be115af0212
00f3290dfa0e260d
e2f9233326d9f825
f3f1282f1c2df3cf
e635f4d9ef011108
f3fbd317010517e9
ea02c7f0ddf9f140
22141be50ffae7a1
c00cdfea14f00121
0cec01114debe2cd
a4ff02e12be9fdf1
f9fdf6cffae606e1
fefff921f3de0641
170a171ced0b1ee1
e2fcf1d5e6fdfb1b
481a230bf4ecd200
fc23d7f6f50de518
2ef51cf1272217eb
08dbebf3ece5060b
d6dc16dce322181f
043ae7e619e7dd03
1b1c15fd053cfdbd
fc45d51de6c1fe05
fbe414e32508f402
d10be097d4cddb22
0cec01114debe2cd
a4ff02e12be9fdf1
f9fdf6cffae606e1
fefff921f3de0641
2efa250d02570ad8
010b0ddbefd8ce42
e1ee432e061f24eb
d7eaed0bd10d190b
2900d71a0e1a17ee
ca37e71210defc05
22c11be315eb1ef3
1a1d0807d71be424
19cc36e9f2011c0a
e110d8cb05e61015
f43c02d3d41aec01
fb11cdc6ef070c1a
040d19120c1a050c
f600eff10fcf0615
1f20feee541313fe
dc22e623fa0b4b44
2efa250d02570ad8
010b0ddbefd8ce42
e1ee432e061f24eb
d7eaed0bd10d190b
09e32c0cfaf40dbc
ea051bf508011d46
ed14f912df2a19e1
b4e6d01ee71907c5
3efa021c312416d9
f9daf3fb160c031a
0d051a07f11c11ff
fd13e512f2d6da1c
fcb6df1ced2b05f3
da130ed2f8fdd90c
ecfc36ec1a45efeb
1500f43ffd07fd10
3003670c230b10f5
0c40d0f0d9c22612
3cf50c1a252112ed
ee2bec07d0201e0d
09e32c0cfaf40dbc
ea051bf508011d46
ed14f912df2a19e1
b4e6d01ee71907c5
2a23010af9e5dde8
e7f9ce1b14c72b29
e3030c0cf72112e6
e3f5e6d401f3f90b
17ea3c0910f7fde8
d112d714ebbadf1e
f7011e07ee24ebe9
c81513daffd9bb1b
e5fe05eb1c292400
2a17d802eef1d728
ffed1fecffff12e6
ee1fe20fec0a354b
5af93aff2018fd37
c31af9f1dc340603
ea11e1ee061702dd
f15d0ccfb9e9fe01
2a23010af9e5dde8
e7f9ce1b14c72b29
e3030c0cf72112e6
e3f5e6d401f3f90b
02db0f12fb030dcd
b61bfbde1b0427f0
36c72929281520e9
f9d507e71c01c518
f3a420124114efe6
0320e5f201102017
471624d61df7ec0a
e32bf514fee50926
0def23a7f21af3cd
ffdae30cfce5eefe
14eb1c0d3e281f01
ee10c607edccd2fc
140b053e002defe6
ea18ee14fb090619
eaeeeffd1e0d17f9
16b7efeeefdd1448
02db0f12fb030dcd
b61bfbde1b0427f0
36c72929281520e9
f9d507e71c01c518
0bd323f3fcf903e9
630eedfddff10224
3109fd23012ff0fb
010cfbea0002003a
21dc120016e5fee3
eb1ad9f0beffd628
e8f212f30b1b30f6
fbd2190ecdd5fd10
201425fc2f0e0eeb
0d1fed0520a139ee
162c14f1d2d420f7
c902e8f6dfd619f8
40c818f0190cfcd4
cd1eebfeedbadd32
0bf6462c0afafde5
d132f50c1d101bf7
0bd323f3fcf903e9
630eedfddff10224
3109fd23012ff0fb
010cfbea0002003a
f1c904e1fc03f1dd
dfdbe5f6fdea2727
fd1131e4f421f8d8
08d4d0f3c6fd1e1a
14e308ec1710faf0
b923df04f2f6ff46
32d9d2fc2910eced
e806eff814d4f92d
05ef1253f10334b2
eb1e0f210a06361c
1ae231df2a0f1236
fb01d9dee3dab7f5
c2c62e0d261debef
cce7d203f907cf06
08ef211b001609e8
e1141601eeeef2d4
f1c904e1fc03f1dd
dfdbe5f6fdea2727
fd1131e4f421f8d8
08d4d0f3c6fd1e1a
0fea2ee2292800e5
c40b15fbebe0161f
0d1e1a02fa2030eb
e815d3daefe4ee36
d1f134e03cf7dada
ed0dd92b9ddfe732
05d8e1dc01ff17d8
2022f5e3c5c0f8fe
26300affd9f5f302
d927bbef001000f1
031f35ee1103ecf1
110afefd1dd8ee28
19ca2ad30feff808
d827ebecf6d71717
13d8e13ce7130be2
d1f8fecc121904f9
0fea2ee2292800e5
c40b15fbebe0161f
0d1e1a02fa2030eb
e815d3daefe4ee36
f6cff7f5381603dc
db0cd5f007ccf119
3cf424161c2c1ae6
101efcfa0de5fcf4
eeda1d12ff0702c1
e5de06f910133312
23e615e5375312b6
ee03ea1012e62c16
22de3d1af802ef08
b117b0dbfa05f83c
ce1556d829f914e6
06051cea040a2009
ffe51dc9f7ea0b0b
ecfd14f5eedaddf0
15eedf17122ffbf4
f20bee1bac28ef0c
f6cff7f5381603dc
db0cd5f007ccf119
3cf424161c2c1ae6
101efcfa0de5fcf4
03fc181d4bf002e2
0a25e00afbf01334
27150605dcf00adf
013530db0df2110f
f9d60a0b1d07e8de
ec32f2eaec08fe18
29cefefdf53633ef
d319e92ed1d5f600
de28270b0500ef03
e936d6ceccfbee2a
0b160e0fd429e8ec
cb1fd4f703fb02d8
03dc30d12fe323ed
bef5d74210d5fd1c
cf2a14f23c46d8f6
dff5e603eff9f335
03fc181d4bf002e2
0a25e00afbf01334
27150605dcf00adf
013530db0df2110f
19bd02ef16f739f8
0115f31fc6db09d3
da042ef825f5eab2
f2f52616e50e243c
1fe3f9011e17d3f9
0d0eda16f407e7f6
32c6d90be412e6f6
12f0e110e3e81300
ffff3004e8fa2eea
fa00e102ddf3d611
53d421c4022600db
cf0700c7d4d91631
1708581a222919e8
faecdb0806dcfb3c
06d2301efd1d0b0a
f70efdd01a172a1a
19bd02ef16f739f8
0115f31fc6db09d3
da042ef825f5eab2
f2f52616e50e243c
dddae12df6442bdf
e202b91cf5e8e716
182512031cf3ece8
d332fd04db0a113e
2917091706f622cd
f425dcd8effde9d8
0bfd270f41d5faff
1033effcc7c22320
28cb35212318f20f
f9fa05e923f0172e
e31032f0f539f4f0
c21c05330fe7022d
24ef29da0b041306
f7280219efbf3515
e6eb2be540e201f1
f6f803111b11ed1c
dddae12df6442bdf
e202b91cf5e8e716
182512031cf3ece8
d332fd04db0a113e
1cdc31d81c091707
e001dee008cdfb12
18f4faf1fa010907
f3d8af29fa053afb
29fbf3f7f10edcfb
030f1504b9f3cb48
100710ed1b0c09f0
0bf4d307ebea0302
0a15f70027f0ddee
1643ab04e4f3b618
e7d51c17f3e72fd9
bc170fe0fbe2184c
0be51b0b171dd6de
c119f201ecf40343
fce811e51ce5daf4
1a39fed8fcaf0ce1
1cdc31d81c091707
e001dee008cdfb12
18f4faf1fa010907
f3d8af29fa053afb
2b0f02111b0c03f9
0621f01203e00153
31bf17d2241fcce8
01f50709f1001610
03f424f4f92750b5
1801f4eadce0d428
1ceb3b0c391edd05
1cf8f216d3a21efd
01e31c021ae9fff6
cb20ff040901f31f
30ca2be4300133ee
fdffd9fae92bfc2e
01cc030fea060317
f0f8dbd1ee1812f7
dfe1e3d2140ac9f5
cae9c9e72ef4180d
2b0f02111b0c03f9
0621f01203e00153
31bf17d2241fcce8
01f50709f1001610
2ee42feb0c141af4
03d9e714db1a2628
08de0001e2fb08e4
e64ae1f8e2e1e7fc
fdf308262d1bfffa
e753eb0fe5b20219
d51000fd0755d3dd
c941dd1ee8d0f92b
12d337fefee5e8d2
ff27ea1cd50af9e8
f72f09fc1af420fb
f226f5be1df9fb01
2e16f8ee213208cf
eef5e730daf52325
01123a32f7d9d3dd
02050719ee28eafc
2ee42feb0c141af4
03d9e714db1a2628
08de0001e2fb08e4
e64ae1f8e2e1e7fc
080122e7e30f19e6
0929d40fdcd30d0f
28ca34fb13d6ebde
f00bddf0e3d00a3d
09cff21b2b1df4d3
1f1eee060edae800
250b282f2712f5cf
ac23083f08c9202b
14fbe2101213db2e
ecfc1e0405472afd
fedc28dc162d0ae6
002ce3000ae8fc11
11fb182328ed16fd
1b4adc2bb5fee909
1f392e121ce2ffdb
14dbf41607f2f80f
080122e7e30f19e6
0929d40fdcd30d0f
28ca34fb13d6ebde
f00bddf0e3d00a3d
0cf7ebf4233a0a0c
e8f7e81eebc3e436
f2d4290dfee1eafa
d400f0fc1afbed20
d5042cdbeb02cafc
f306c2eb12d51710
18be21002a213ed9
ea11dc46d9080c29
08d411c527010fde
f101e60bdceeeaff
2ecd32182ef1a7e0
17290bf102ecf3f6
07e902f4e6e4f1ca
d01ddef2e3effa31
e83803274309cb09
e8131be2ec05e8fe
0cf7ebf4233a0a0c
e8f7e81eebc3e436
f2d4290dfee1eafa
d400f0fc1afbed20
14c32f01ecdfe1f6
0ee31c0dc3e602d9
15c42cd146e9cbf2
ed1afff4f0f0173d
e0fa1502e539c5d3
e61be210c00b1217
f00e2df52dfa0afb
c002e32e1c03dfe4
05dfeb5aeb16f4d7
ef1c08eef3e0f922
291d12f3d41c16cd
e7f7d7f0d5e80a0e
e5ec2dfd34081cbe
e627f212d5dcdf27
0dd21beb19fbe816
0e16eb1f06fcec0a
14c32f01ecdfe1f6
0ee31c0dc3e602d9
15c42cd146e9cbf2
ed1afff4f0f0173d
2ad906ffd913f1e7
0e42edc3b4e7290a
fe13ef021bf8cb0d
cb10e7f9df070007
10e63bef0410eb9e
fdecf10d08ece31e
e1f91bdb4c072e2b
e6ff1109120ee707
22f31c014a08fd02
1103e0d6f9d8d109
35d424c812f507e7
fb2fec03d1f00b01
1ce01fcb171acd02
3010defb48092847
f7e71af80a04fecc
e7fe030be0e0042f
2ad906ffd913f1e7
0e42edc3b4e7290a
fe13ef021bf8cb0d
cb10e7f9df070007
ecd13ad1e120e1d5
fa33fd1af20de01a
f0c8df281ee0dde9
e904f702e8051b2c
1cf935e10eeceb32
0a01d409fcfef53a
15f220da280f1214
c70fe1e007d9571f
e6db2006394302da
fc00f617e7ce0a11
fcf40c030b6516fb
ed03cd21cc2adc2c
05e90ed2f5fef9d5
cef2d5f6d5090616
180def3b08fd1d1e
043614f9ea161919
ecd13ad1e120e1d5
fa33fd1af20de01a
f0c8df281ee0dde9
e904f702e8051b2c
34fb2b161542f7e7
ee39320df506e104
f4e000f335f4fdee
fe11250504e436e9
0ac308fd3defe1e5
03e6d801fbf8ebed
050634063925ccc5
1a11faf3e1faf91f
17e9efc912ebd123
f218ea04f917d454
080219f908e225bf
b82ac91304ea1b2a
00fa0fccd82208d8
090bd5e6f3eefcfb
ebdd4eea4be7e809
f104dfed0dbf0d0d
34fb2b161542f7e7
ee39320df506e104
f4e000f335f4fdee
fe11250504e436e9
12f3fdefd90b0bfd
dee9de2bcadc2118
20d83acb282238f4
fe1bdff1f612fe03
0fed40171b0bf1d8
e632a41debf21714
07000b1be90d28e5
0cf6f216fce4fd3b
e4ff07cf19dedefa
e70b30dce9d1eb31
efcdda0023f012ff
acf6c00ef9f2360e
f2f8ecde01f4b1ff
184beff3cc1037f5
f6cef90412200bdc
ff04dbe8d005f21d
12f3fdefd90b0bfd
dee9de2bcadc2118
20d83acb282238f4
fe1bdff1f612fe03
0b0211dfddb8c2ed
ee34d3cf110001f1
0928090023f42ccc
e422ee21d820134d
1ad72cf6070916f1
cc42dd05e0ed1303
0b0c17163505f2d6
0609fb19f2ae05f3
d6d519c8f627fbe5
cc1f0eedf3061d09
e2f3f8fd3626d8f9
bbebef03e4f4f4eb
1d00e5eb2318e5e5
2742bc16c6dad61e
e0eb2df8fee1f9f5
1b07f9fffbf21228
0b0211dfddb8c2ed
ee34d3cf110001f1
0928090023f42ccc
e422ee21d820134d
0fc50ce0f40cfbeb
ec09150816df2315
fe1273c31e1dbafe
3f16df04dc11e027
45ca2bee35def4f7
f118d2e1def32704
06e228f4dff6c6e3
06fde81404e424e4
3ff20913171322de
fa341afff217f6eb
07ece2cc2d261dca
1cc80707c111051b
faee16f40902eee9
ed20f7e8e5f7db2e
07e0ee1b1f01ddf8
0018c80beedbdc25
0fc50ce0f40cfbeb
ec09150816df2315
fe1273c31e1dbafe
3f16df04dc11e027
1af429b9f93e07df
01fa12d8f7e42a22
f6d9d7eb3d08edf2
dc07e727f3eaf924
13f22bcd44fc1419
ec570beec6e303f0
00d4270919ddf0e4
f4e91f0c01de1b02
180a1cf7251319e3
e823c0fbf2df130d
24dc30aa0cea00e9
380dbe0aea1e2e38
f4001d19fbfddbc5
f83bcfe5cf0cf10a
0214db0ac8dffcfb
111ef8eceff108ff
1af429b9f93e07df
01fa12d8f7e42a22
f6d9d7eb3d08edf2
dc07e727f3eaf924
0bfafbfcedf3e9cb
fb16da36ffe8fe10
f2032f071306f2db
e644f9f4b7f60e0b
16e20cd303e21ae5
0f3fd00ff8071c17
1107fefee249e119
212afd2205ee411b
26dc21ce132ffae3
d915d204cfe61a43
2ccc021261fe01ec
f001ec06f4f9f1ff
fc1509e60219100c
ed50e9d3030dff41
c63816ef15d9eb2b
0cf206ebb620f103
0bfafbfcedf3e9cb
fb16da36ffe8fe10
f2032f071306f2db
e644f9f4b7f60e0b
45222014441b21a7
e0220bfef636180f
f9e50cec330ce6f3
fb0aeeedeaf4ff2b
edf3eaea01fdf543
e942f12615ddee41
161652f82426cacd
0316e0f92bd62d02
e4dd282234eefa2f
103fecfaf60309fe
10d934ee04e5dddd
0400fe0827dee70e
04edeed31bf6f7ed
0afa270edc04fa33
08de1fd02d11f0eb
ff14d11ebf080cf6
45222014441b21a7
e0220bfef636180f
f9e50cec330ce6f3
fb0aeeedeaf4ff2b
fd271003fb08e004
0f41180af40b2c0c
08d3ddf805edf8e4
d844d6f919d11129
1bf502d81fedd8ae
de28f5f4c400e3fc
fefcf50dfffcede8
faeba716e20110dc
e1c502f009d71af2
ef07d402faf50c04
ed2f01053b4224ec
2613c22ffcca1d13
10d03ee542f8d1f2
c10bd340da16de18
efcbf0fc2818ebf2
030203e503030c22
fd271003fb08e004
0f41180af40b2c0c
08d3ddf805edf8e4
d844d6f919d11129
06db1a00173ceb08
1b15faec021f27f3
3002261c011deae9
d621062913c71c07
e20c1bf938eaf2dc
d71cc40be8fc061e
e4e8f90940e0e90d
0d22b935cde1ec31
03e4040fcbec19f8
110fd60e1508222d
d12433e615e9cedf
0533cdeacae8ea13
33e324f51ed916fa
041b242ef9f90f4e
0dfdd0e5260be810
d82f2026c9e8fbfd
06db1a00173ceb08
1b15faec021f27f3
3002261c011deae9
d621062913c71c07
effb20f639fdf409
de1cf122efecf024
e3e3eaf6f7fc1cd5
f538f500f6cc19e5
1f11e2c90311faed
e90bf4ede2f72622
08d31b0c234bfadf
fff4bafddb3b0602
f1056afb08fbfe03
171d182fe5ea5a04
15e813e03d10bcf0
f022e50c03fd0e0c
e3fd00e82ac4fcb6
1538f11e15292128
30f90329350147ea
fb21f10310ec00ec
effb20f639fdf409
de1cf122efecf024
e3e3eaf6f7fc1cd5
f538f500f6cc19e5
dcd933d704d8e4da
e302ec41d4151e33
2ad20b05fccce7f0
1effd50ba815121c
2f07f4dd1629eef1
f5101249fa9904ea
f6f8fff514f709dd
d330c305d60d0931
0cedf727011cfd16
1406cc2ece123703
fadce9f30e41ece6
0806cd0ce208edd1
fcbb1af8410df900
0c160dfd07ff0225
fae4ff18d8e9fadb
fff9decd04fb011b
dcd933d704d8e4da
e302ec41d4151e33
2ad20b05fccce7f0
1effd50ba815121c
08e9fee4240108e6
d0000ef1e5ff1e28
e1bb4ffa0212e0de
27f41cddecc2f107
26edeaed4ac9f1f6
dbd3e93dd9141505
31e7f0091cfa01cb
e22c05fdd3dc1613
dfdd13d6f51fe1e4
4a25dd23f815f1f3
37aa48e9ef00ec10
313ef400dc0611ff
fcf72ccc1600dc0b
e907bffef4f5fa2f
faf6060bfbfce912
0add030ff0070536
08e9fee4240108e6
d0000ef1e5ff1e28
e1bb4ffa0212e0de
27f41cddecc2f107
deea3608ff0ce4d5
133ad3eabbbe4621
0bf100020ed712e5
ca40db38f10ce9ef
06f7f9ee2e0ce2e8
f416316207e13109
f6e7250a0302071c
ef2e0c2ce2fef6ff
22fc01ddecf00bd7
e4e4ede5c4f22238
e0fafa18fd0dc7ec
280b08eee10815f4
2f0421f10fe2cefd
0227f91dda08e610
d6cd2cdb010be5d2
fff9c1f7d710c7fe
deea3608ff0ce4d5
133ad3eabbbe4621
0bf100020ed712e5
ca40db38f10ce9ef
2cff3bea1742ef11
f218edf6cdfd2015
daec1ac830efcce8
0804e354fae42407
21fb1fec2f091bf4
0935d7efb01220fc
09e51921221dfde3
06e4dbea05df0727
010fd5b119131409
e017cf1d040e05fa
040916e60609d1d9
0b2e0e04ee07d636
1dc62aec01e4fce8
0f1a28fbfa1c1f12
e1d20ee017d6041f
18362bbf19143134
2cff3bea1742ef11
f218edf6cdfd2015
daec1ac830efcce8
0804e354fae42407
02fd121323e1e408
ff1aec09dc190226
24082cfc0af3fece
fa1812010138e60c
08c1f4e70fdbe3e0
e60dfdc5dfbeea40
17e713de1bfecaff
161ee329eb2f391e
e60519f82025fbcf
1d4310f8e824d32c
ed0627023907de0b
c51af42a07eb27d7
fceefde9372acb1e
f924e54d0af1e80f
0fdf2c03dd2fe7fd
49f4f035d7e710ff
02fd121323e1e408
ff1aec09dc190226
24082cfc0af3fece
fa1812010138e60c
47d830d737dc00ce
fe3800ffca0fef0d
e1e72bee0438c003
2e28e8142be8ce2e
20ef0b00052df002
1c1f0b12ef13172f
e81614ee19110511
090217db0114072e
dfde0fe1251accd8
ff300333cf1f0bf2
0efd431329e6f8f4
fe0a0b0a0a06e21e
d601fd13eee0cb0c
db23df1ae2343fd4
0e0101dc1318f3d6
d513e42ab8d01b05
47d830d737dc00ce
fe3800ffca0fef0d
e1e72bee0438c003
2e28e8142be8ce2e
cd0217e5f01105d4
ed26d5e40fdfffe0
0ed7e1ee3cfd0e07
e011ee2c0f0a2a0e
0af9e0d9d4f2e7fc
0cfbf525a2ff0332
d7e1f9c6180ecbce
030bf30dad0620f2
0f0f0cf90be30ef1
0d2c1414e3d9d91a
16f710e2f8d718e5
f405cefab7dd1a1b
effa3b33e312ef04
f920cdedf31b3339
0ed017df37face36
1143fd12ea1d281d
cd0217e5f01105d4
ed26d5e40fdfffe0
0ed7e1ee3cfd0e07
e011ee2c0f0a2a0e
dff02914fafadbe1
08050feefe1209f8
dce93eaf2415f0e9
f112e718de411f3b
28d51f030af7cef4
1607180cbb051fe7
18a20ddf4aefe408
fcfc022acb0b140a
ec1b43fb3d1f110d
2d1c2b2e27d40f01
c7eb032d1dee0ef2
dd14edf826fe1710
10ee23bef91816d1
defeeb25cef811ef
17edea1c1a04efd0
f538f11912030721
dff02914fafadbe1
08050feefe1209f8
dce93eaf2415f0e9
f112e718de411f3b
e5df1cfd203806ed
0e182808b1c635e4
f6201df528fdece5
ec15030ff520061a
d9e3e4f62a06e1f0
2416e325da21d612
05cdefd7041ffee0
d74d02e31a020024
edec04e6ffb4cbdd
d320d0fac5f9e72d
1c2c11d90de0d722
1329c21301df120d
d42230e01bf5f803
fb100af3e6470f08
0ec014d90805c203
ea0ee21912db1507
e5df1cfd203806ed
0e182808b1c635e4
f6201df528fdece5
ec15030ff520061a
dae32a20083fe9f2
f6e6f71be32126db
e80b2cdffdf7c107
19270813d735ef0f
0ff6c123170ad4dd
c718fa260c3706fa
ffc91bc638ef1407
0804f334f51a241b
f50626f92af9fbd6
1ffcf02edb0a1536
12ae0add0209ebef
ee2cf8baffd72822
fa14efc9f22e0202
161af212fae3fc04
1cdb1801462a04fe
1231d30bdc430d17
dae32a20083fe9f2
f6e6f71be32126db
e80b2cdffdf7c107
19270813d735ef0f
16e804d3f7fd0dfa
1af42416dc0f31e4
13b3ecec1a01f02d
e337ddfeb7dc0327
da2a21f70113cde3
f4ed2e3ff7180402
fbf70ee21234d7ea
2c52fef42107f90a
e1e1f6df24da0708
1121ebe50f2f1231
13043e0b25e7ee04
1bf7e8f7e3261e35
26f526e4f42bdcee
072ac82df53d271b
ffdd10ef2b2ee5e8
f513f711aff4de07
16e804d3f7fd0dfa
1af42416dc0f31e4
13b3ecec1a01f02d
e337ddfeb7dc0327
fabeefe4151ff31b
ea110c35f3db2210
a1e126c15ccee9f8
e514e904e9202d0e
35eded060112d92d
02f8ebf1da08eff6
fbf10ce80afd1adc
25e6c23aea083015
01b708f728e802d9
fdfac2110d110b21
f9fc0afbeef0cadf
ee04ed0b220b1dfd
d8df0f1c0524ea15
d434e8f3c81e1e45
e813ddda0ff6feff
0a36131ac6e3e11b
fabeefe4151ff31b
ea110c35f3db2210
a1e126c15ccee9f8
e514e904e9202d0e
fc18ebeb2b48e9e6
ede7b928e1f6312f
f9de250afded07db
e84ff004e80ef3f4
bee3ffcc0825e212
12330ae8e72f0472
ddca14e125f3d402
0019f710d1f22f12
fcea10d3f1f0cf20
d53a1731d7060c0b
f1280ddf12dbf5df
ec1bed09e02c0822
f9cafdd4091613fd
1ee8eff9e40101ee
21eb02fdfdc0fe27
14f4eae4f9d827ee
fc18ebeb2b48e9e6
ede7b928e1f6312f
f9de250afded07db
e84ff004e80ef3f4
ebe418e806e51dd3
f402e5341a05ec08
e216f60c0d01d209
1117ebf0f1ed1725
00ffeffcf5f2e3ec
f949aa27cffaf428
ffc10bdb09f70800
0c3aeb2da0ff6a32
b5f719e51402e22c
de2f0eec191015e8
2ce614ee05d3dd07
ef09e83bda030fee
f405e52806d0eff3
1bfe03ffccfae612
1cfe1cd531ffc8e2
180d2819e0c90111
ebe418e806e51dd3
f402e5341a05ec08
e216f60c0d01d209
1117ebf0f1ed1725
defa0cd951120fde
0afc0c1601f91412
120800f807bcccfc
12f7fa22e9e41e0e
0d121e1dfffcffca
e3f8e10ff71cf816
02bfc9f2f70721d8
fc2bff21c02df4e2
21d60ce824dd04e9
26ddd1f409c3422f
d9011be128f0f41f
fb27e1f9e12c2dfd
f7d8f4f84f09f106
4247d12407163e18
2ccafee1001be60a
152efd2c11ef21df
defa0cd951120fde
0afc0c1601f91412
120800f807bcccfc
12f7fa22e9e41e0e
0900330cdf01d9e2
3219e42ce6423717
3ce2fe010230d7cb
e80f0910bcf3360d
e9dd39cc21e7efef
1feeff0d38e42805
14ced2e5f7d4f6ff
f2031cfedb0904f4
0c0635eb3fc01722
270e0f1dc5dbda42
15e41bdf0a090c14
0825ff22ddec24eb
e8e5fcff0e42efef
1617eb22e5280d07
f3c1f7f721c7f703
2ffae1fdf30d2010
0900330cdf01d9e2
3219e42ce6423717
3ce2fe010230d7cb
e80f0910bcf3360d
0ae600e409ed04fa
0815bb160000300b
e2fa00371a0a02d9
00161826abdb12fc
efdae9f827a2e3f8
093b0d3814233eda
0b0806fe0800e726
fb281b1dcbf43e1a
cd1746eef725e019
0411fc1b1f10fb2c
34f508193afddd24
de08f70fedd61d0b
eaf6e2f01ee407d8
f739dc32fbf7fb1d
e2dc28dc1c0008c1
3affe724ed3bf70d
0ae600e409ed04fa
0815bb160000300b
e2fa00371a0a02d9
00161826abdb12fc
091ee8e11be1e52c
effa0c1afc0e33fa
1a082ddf1020f015
fd182a03e3ecf5d9
dcd71de3f2e205de
f0ffeb0808fc3359
f70c22ec130dfad4
052e170bbd0a0d15
ff0c44ed4405f6e3
1cfde1450006e7fc
c4941aef1cefbbf9
1d411718fc2c02d7
17fe33f9150cdd19
15151515d10b1626
e7efdc04e909e30c
fc3df0f5e32f0d47
091ee8e11be1e52c
effa0c1afc0e33fa
1a082ddf1020f015
fd182a03e3ecf5d9
f0d41808310b2024
c21c07110f100d39
f6f8e1fa100a19eb
16e3070eb5fb11e6
fee62dfd0ffaf2d4
163bc823d42cf7f4
e8f71ce40310c7f4
0defe313e1f039fa
03070c1f2108d819
f63e3622d20507e1
df13191030fdbbc6
26461230ef341bd3
08b711b8fbd8fae7
f6ee0b470b0d1725
ff1d1404eef8f4ee
2432ff1511052228
f0d41808310b2024
c21c07110f100d39
f6f8e1fa100a19eb
16e3070eb5fb11e6
3301020405cbd4e1
34ed06dde3c52ee5
f9f0f2d8faf70806
1018e515fa10fc36
def8fcd4f2e92bff
330c03f208eafb1f
0cf82bf90bf7d9d6
f816fc00fdfc11df
0cbb01da16fcd4e1
031f091ac61c362d
e0e749eb11d4c305
fa630f2fe21c4d09
16190c093cf12701
ff1a10080afaeaef
d11310cf23090902
0420f549bb043ce1
3301020405cbd4e1
34ed06dde3c52ee5
f9f0f2d8faf70806
1018e515fa10fc36
ff0f0aff18e313df
0e0e0ef8f606fef0
cde723e90ddcd4ff
e3ccfd2815fc0f23
ef0005162df618d1
e54a1359c02013e9
cedcdfd9fcfacef4
1c52fc09eef90809
e3db2df0f30abef0
fa0fe7080ee24a1e
34c211fe46d5eb05
0107c427ced017fc
130bc6eaf3060ad8
2bfcf81be0fd21f2
d3e40be111acf215
fc04f400e80402e5
ff0f0aff18e313df
0e0e0ef8f606fef0
cde723e90ddcd4ff
e3ccfd2815fc0f23
ff241f221202c0fd
e7141bf7f839292b
f6eae2d11c180000
e105f40ef72812f8
16fd22d831c7c1ee
1a04051a023628d3
02bf0cf320e20ef7
101fec26dfcaf91f
110319dafc071bf7
f826f526c301002a
1c04def72016e40a
372deafdf6ef49e3
c6db02caef230d25
3a1cdf21f5333024
0e12d8fff5df02e0
4b3fda0dd6f80807
ff241f221202c0fd
e7141bf7f839292b
f6eae2d11c180000
e105f40ef72812f8
fddcdfeb1303c6f3
27fc1b08d915203a
10e5f9d20ab8fbe3
0932d92ff9b124f5
ccf320ecfb0333d1
1229e317cede2dda
1bdf1dd31dcdc8f1
3733f317e216f329
c501c2f50a0cf304
05f40402ec18f8f7
ece5fbf200f2ed44
16110511d41222df
0a0a2bff04efeeeb
e8f3d4fa21222510
15b9f3e4f5e7090d
eae0ec14aff8311e
fddcdfeb1303c6f3
27fc1b08d915203a
10e5f9d20ab8fbe3
0932d92ff9b124f5
efb43d26ef30e52d
2b12de22f21723fd
d2ee1ad21027fe11
e8fd0cfbe51002e3
09e5ebcb1b14dfea
f0151720daf12311
0decf7f427b6e6e7
fa21defaf7332a1c
1eea0fe22b0613c2
170c2a2207190302
080d00eafbf50721
38fb0410ea3649d5
e4f423e01d0affe3
260f10f2f4221149
e2d30c9c05b9cd14
fbf606eadece0311
efb43d26ef30e52d
2b12de22f21723fd
d2ee1ad21027fe11
e8fd0cfbe51002e3
15ba1a0f0819e206
29ef1e21c418fcf8
fba3fc0e3cf1e6f0
fe1c03e3baeff9eb
27ff26f417f21aef
f2e42115e8432d09
e5fafde3f80ff81a
2038de15c105282b
f125181516d5cf02
2d18374600e5013b
02cff1e3d9f7fd15
202df813ee3325ea
e0f006d802f6fdf8
28fbba4004191129
041503d70810e00a
f702f91a180f49fd
15ba1a0f0819e206
29ef1e21c418fcf8
fba3fc0e3cf1e6f0
fe1c03e3baeff9eb
c9bdf3ec0d24f80c
1201ef1e010afb0a
fbfe02fd31dd12f9
f8f3e8feebf813e7
e9f404b607eed9be
040f2d06f90413ec
1100ffe7e9eee4e2
101d343de906f52c
f6b94806e2dce1cf
0d16effca11a01d7
e3f611dc05dceeca
f50de10d373f20f2
ecfd2c0610efebfe
1d24f6f8b9e31001
ed08d5ff340dae2a
ef121454e50531d5
c9bdf3ec0d24f80c
1201ef1e010afb0a
fbfe02fd31dd12f9
f8f3e8feebf813e7
c6caf01e1332c50d
da00e3fee00ae61a
cecf14fc3429dfeb
04f01f1ee65307f2
22eee0d3eccd03f7
2c21f62024fcf32f
dac918d410d4cccf
12140afb1aec14df
e8282aebfef9f309
ff19fa0710222bd8
dafee3be25d2def0
e50c2423d903f4f1
f30203ca2922d402
0e35e61ff8f017e7
19ee1ff52db8dde7
12f7eef3c708150c
c6caf01e1332c50d
da00e3fee00ae61a
cecf14fc3429dfeb
04f01f1ee65307f2
d8e208fc12fed5fa
15c7eed11b1419d6
152221f70ff8dce8
5bf60936f1120801
0fe4ece806ef181a
2c24dcf7e9201810
05f9f8171de5c7b6
d108f935d10e1208
f021f8f516fdf10d
084b42210b0811f5
0ae3fa1911e70720
f822ef341905fe0a
ebd0f8dc53f8e52d
0c42f04ed8f33613
e01017ec01c7f5d9
1735f53ff3e41d0e
d8e208fc12fed5fa
15c7eed11b1419d6
152221f70ff8dce8
5bf60936f1120801
f6ea180d28f2f615
e2d00000fe240e1a
eff70aeb45bc13c8
de2cf705021124d1
ebe728de2cdd0102
23eef916d8142eed
1a9ff7cb3827e9eb
2708391bdd22f1f3
06e6140be4f11223
d9ed18412ce01413
e2fceef0f408d706
4c09ee0ce8fd112e
d6d5f4e407e9d8dc
f0f600facf12380d
c7eb0ed71312d91e
2231f426261d2df4
f6ea180d28f2f615
e2d00000fe240e1a
eff70aeb45bc13c8
de2cf705021124d1
02c4edef19fde50d
0ae9ec05ff210ad1
d1e8150340d9131d
f917032c2124e5f1
c905dfcd0d06e50d
3631fe2df1eb1fc3
faa61aea25f2eed5
2ed8cff9ed070824
0ff016032e39d51b
14013b0bd92e2b12
16f4fbb8f4f1d8c7
d121011d0401fc01
bae2e3cfe6f4f3e5
fb05e6fed735270d
e01ceeee1adfc0e9
e908e5f3000a140b
02c4edef19fde50d
0ae9ec05ff210ad1
d1e8150340d9131d
f917032c2124e5f1
d6bff4de1ae2d632
12eafeed0227dcd9
ea061af2210bcc07
21dcee2df83d2d20
34c113bf2809eeef
3a3323fbf2fa2a12
15bde1e919f3ff0e
0ffaf0192df41726
faf512e2e6ec1e17
f0471514ca2101d5
c8bf13bf23fdfa14
f30ce91d10eb2312
fcf606f824daebe0
21f60c2403061803
ff2be60405edccec
29d4fbe2c2182721
d6bff4de1ae2d632
12eafeed0227dcd9
ea061af2210bcc07
21dcee2df83d2d20
e4e4090f1411cf09
462ce8e3deff01de
f6ca27d33203b40c
ede229eabc361b0a
fe170ad609c71de5
36e90504ed150e16
e1240acffd1ad80e
f73cee1ae6e42f38
da01eded16deda23
0df61f11fcf32623
dfd715deeefae614
d4200e21fd2cf4db
0414dcd6d31de210
0020f903ee32fe29
e2e614ff21d4faf2
ff420854ff2af4e7
e4e4090f1411cf09
462ce8e3deff01de
f6ca27d33203b40c
ede229eabc361b0a
dbf3d0d80f261403
2a25d90ff61d5605
dbf200e00df3d7d9
ef030e2f3c1a0bf6
26c54beb53fff200
322103f0021d12fb
aff7f7000ac80517
29fe0e23b6181a2d
01f0f0df2cf5e3f2
09160ff1d23408ef
f312f2da2debffff
f1dfee0d03cb1de7
ffe717dbffc7e40f
d007e60c2a1b22f4
02fabcef12f8f2db
332bf31a12e914db
dbf3d0d80f261403
2a25d90ff61d5605
dbf200e00df3d7d9
ef030e2f3c1a0bf6
e8f2f0e7fe04f308
12e22e1fe6010007
1410ffe12dcfcef9
202739261a0823de
f5e63dc402fad5fe
fb040000dc000dcf
f10000ccffefd6c4
faf6fb0ce2190a0f
12c1f7e526ede518
3d2a0219fa0537b4
1f0102f8f4d0d10b
313be4c602f11e30
e0e4fb2a20e3e809
39e4f629e00f2c1b
fef619c1042219e8
1e180a16ee4db505
e8f2f0e7fe04f308
12e22e1fe6010007
1410ffe12dcfcef9
202739261a0823de
eeeb07050b03d318
4b1fd5fe0ee9cfea
09d00ff82a00cdf3
06f4f033e912500b
08f4de031cd42bc1
eafe1214cd240405
edd81cf44c0eb10b
fbfc211013f8ffdb
d6d5fafc1cec17f5
1ae139fe2e220ef3
17dd03cc14ccfbe5
1c050c1b011f1609
d7d4e706cae9d2f5
3418fc1dd61e55f9
fc130bca0afffc24
0af1df4fea0d0de7
eeeb07050b03d318
4b1fd5fe0ee9cfea
09d00ff82a00cdf3
06f4f033e912500b
1be5e6e0d4f3f5e3
fe25f515dd0c3919
db0924131ff712fc
0b0ffd04ed05fef4
0f1ff3c51ed60c1e
220937fafe2ef8d0
d7c6f41200bbdeec
f6fc1509dee022e7
caf60d151a02d4c6
ecf7061312dd0f24
ebf3ff122fdbd512
27150e1dd5fe1e1e
deee0ea4d5d0cae6
1f210631010b2ce3
18f21cf334e62323
380af358050f28bd
1be5e6e0d4f3f5e3
fe25f515dd0c3919
db0924131ff712fc
0b0ffd04ed05fef4
01b201df54ecc000
023417f2f81b02de
06eafbef0ebfdf10
13ffef10fa4f0718
f7f218fcfbe2d11d
cffd3904feff3109
df122cce0feac31d
0f05fcea1102fd07
e8fdf7010af8e6eb
fb1b1d2ae0f21013
05e0f6f317031b1d
1a081a7d092622e2
c90137f61c1d11e7
481c0ffe070647ef
b52dfbfdffe91612
02ff0b35edfbf634
01b201df54ecc000
023417f2f81b02de
06eafbef0ebfdf10
13ffef10fa4f0718
