f3e2f3032109f6ca
cc24fb0ced2af219
e7e806091a2403ff
f720fb07c9c3f01d
fed51fc2f202fdd6
e9eaf9f3c800ff36
fa0c131e27f9d4dd
cce00e52eafae815
2bdc45f616d42df4
2117001eba1126ce
f7e32a261217fcd8
0bf6dad1eceb1c0c
dcd60304043bebd1
b9f5d3ff0d21160d
1bcb15f6de10da11
1016bd2422fc1710
321e121439fa04d6
0e3712ee0ef81ad5
1cfe060227e81a05
eae4f616f0eb1e2b
16eb1ce6fce44db7
0d6cea01e50fea39
e40a120d15fec3ea
b800fbeffb23202a
0bdd2aec470ad1ea
fa2acd0cdffc0ced
08ec03033f41e7f4
3afcdb19fec7150c
0fecf614fe2d0a00
d00dda120ef6f91d
eedafcce28170df5
1015be2722fa180f
331c121339f802d6
103711ee0df818d4
1cfd060226e71a04
fada12fbbab5fa31
0013fae2b8dd1be9
d017e8e6d7e90ed5
ee1e34152815d009
f205d512e10bf902
150c140025dd0fdf
121f2428d9fd1711
14b53ac9fb08f309
0e37f921c8e7e13a
11b3f1050b25eec8
0908f9ffcefb18e6
3fe2151300f2f4ff
e81bc91018051339
d9e2fbd7040cf1f2
f72db9f9d2f72027
fafc1d0ef207fcd5
f8da12fab7b8fc31
0113f9e2b6df1ae8
d119e7e7d6ea0cd4
ef1f34132913d00b
d709a2040df925d5
0cedf005182d2bce
cd00e4f9f0fdfef4
40f2fdff5cf9f4fe
f5392d3c09f2ed2e
050313de1223eb0e
2f1af6192b22302f
00c604fa11eceb11
2b09e8010214dd2a
fddc380b0727d0b3
020cda02e8161b00
100032d34b0ee3f8
ee10f3feefe01b2b
c6ebe21b13f81ef1
e61d0bf4f6eef71d
13f546df3f0bf0e3
d80aa2080df824d4
0bedf1051a2c29cd
ce02e4faf0fdfdf4
3feffd005cf6f4ff
001fe93501f2ed17
25dce1e71c0d1a06
e600e44707171bfc
2103fef91e16ff15
210cef030d0e4616
24cb29d915f70ce4
2b41f5e2b0ff4318
0c08e1ff2b2605d3
dc06dafef20d05eb
17ef2c2e4706f614
082bb7e9eed80215
edf91fd7122a00d7
c035ef0b060cef32
d8d411ca25ecd8ee
4be6e9e704e11a38
2f0aff11f8ec07db
011feb3601f2ee18
24dae0e81d0c1a05
e601e64808161bfb
2102fdf91f15ff15
fa2cfc1221eede03
f1ecf81f32d8f4f3
ec1ee60e041b2f34
eee2202305110819
d507e71efcffd83f
f4030de127fc16e1
1806c212a8ce033d
06f0c8f0181b1e0b
b6f6e323e2f10a2d
26ef3901fa36c905
f7131600191220ff
c9db25323de4d702
fdfdfe24f2f70615
13fa22e54a2dcfff
0a30db10fa1c29ec
fcc30bcdfef6f5c5
fb2dfd1220edde05
f0edfa1f30d7f3f3
ed1fe70f051b3132
ede3212205110918
eb16e9f5e5d7060a
26df60ff1bfb1ef0
1926dbf4cd200633
131d31c636f30406
11092413fbc9ea30
f4d4f8f30f160ee7
e129d4e9f8ec38fa
f7d916e948ced6fb
0004330c09f81537
28fd1e083fe5ea49
ef130aecf41d3001
d1fe08fcecfcf0b9
f62d0e40effb3016
f7e328f2fc2af5bc
d414f22eff02d908
dcf721fb0824ee11
ec16e9f6e3d8070a
25de60fc1bfa1def
1a25dbf6ce220733
141c2fc535f10506
f10be925fcf30dd3
efeb50f4161da7cc
ee38e421ccfc0625
f0d2f1061611dfea
d715ef1625fd1808
11e3dbf0ed1dfbc0
0716c300edcbe309
00f940dd13e003e8
ff3d1e2de60528e1
20e0dfd6f80919dd
07fbbd0fdef11808
e5eecce338e6d4d1
12e5eefad2320a23
fce50f1b24f4e10a
1019d019eb09c613
290d1449240a0701
f10ceb26fbf30cd2
eeec50f1181ca5d0
f039e522ccfd0725
eed2f1071610dfeb
0d03e224d10c0433
f72a2cfbfa0b05f3
d632c92bf9e1e1ed
c828e01bf5dfc0c1
db14170401d81d10
0cea0fbdfefe00fd
fa11d91cc6d11b09
d5bb0ce5f123fde3
0b34e40adee8ee30
dce34cee0fedff0d
f5141423cd2a3513
1dee0703180dec17
f13c05caf4f40de1
edf6ffd42e000006
e913e501e0f61b25
2fe50a1927afebbe
0d02e325d20e0633
f92a2bf9fb0b04f3
d833cb2df8e1e1ee
c92ae11cf4dfbec4
e930f12110d8df07
01d5281f33fa06ed
312110d7d0e2ea16
fadcf5e11cc702ef
071d0bd22322290e
14ed0ce42e02c406
01f509010cee1417
e4c125202107f2eb
aae3dd1ae3010f2a
19ec1edbf8f7f900
2807002f10110443
e41333f334fb02f2
0754f349c3da472c
3deefacf27eb0021
fb06f318edf209f6
df0e37f61015d3f6
eb31f2220fd8df08
00d5291d33f906ec
321f0fd6cfe4eb17
f9dcf4e11ac601ef
050d0afcded70c25
dbe51e141fe7d3d0
fffb073adc330d37
f0f445df0d08e82d
402ae637e3fd0fed
01dd0de63102da23
1548004bd5f92848
18eee006f1f70e06
f10b07fc12f01bf1
44dd0cee062b06c5
040adb03c12f011b
26220b05ee02e5f0
3419cd18ddd1194e
11cbe6090603fe20
cf02e0fbe30bece1
f8ea2a060ceafee1
060d09fcddd80d25
dae71f131ee6d1d1
fffb093add340f37
eff444dd0d08e92e
4949c3f003fa101a
fcd3ffecfb03dc15
261401f8e2d936bb
1d223a2919dfe0ca
ff1a1020ebdcfa0f
ff27f60308e1fdf3
ed310613e711fd15
f9e534eb1b3ed4ff
d6211d0dc523180f
14f319cefaf3e7f4
f614bc1a021b1803
0ef1dbf80a14f9ed
ef2a284fa41cf12c
eaf322e045f904f3
1a1ede111015f014
0cfd2506ff26e9be
4c46c3f202fa111a
fbd3feecfb03dd17
271200f8e1da34b9
1e213b2718dedecb
1945ce0fcedb1123
efb90ef71efe04d6
0c1711201712145b
30b7fea530e0e8d7
49f4ec07d5121afa
010946ecf5231bf8
290ede07d20911fa
e3fc0c110afdfcee
0a4bf20eecea01ef
1f291b180b0df7e3
04f7ef2beb16eef4
28dbf80f0ceabdfd
1cf8001dd8010142
10ea06df3df7e8ff
f10309eb1d023dd6
41e9f8e30509e421
1b44ce11cddd1222
edb90df71efd02d5
0d17121f1811175b
2eb5fba52fdee6d8
e916fc0df4f51609
2fec0e0f19dd0de3
c43def1db3e1f2fa
00e812ddffcaefe5
08f4d72c042246e3
f418f6ff0c29e80e
f810003107342319
b91c1aea34e32019
ee182ffdeef10649
f0f2fa0b00302ee1
fa35d126fb0d1e02
d7e7130ce71ef2fb
fa1fe5f7e0f44a08
ffda02f43dda01d9
3c3ffa35dff6f70d
fffd32ef2c11abec
ea17fd0df4f51708
2fea0f0e18dc0ce2
c63ff01eb2e4f2fb
ffe811ddfdcaeee6
0af8e02fee0a262f
0deb21fe31f006d4
0d22041bd702313e
19d511e1cb21ebf1
1143f907cbe2d60f
caa500c1283cf0f3
17e3ad21df0a1223
15daf7f911caed0e
1720f502ef30feea
072907f01e31eb22
151614e521181018
e9bc1ad41afbbe1d
1a15010bce1df717
1b030a0c3811dbe7
e70e0a221b0efe0b
2925100e0ee4e114
0af7e130ef0b272d
0ceb21fd30ee05d4
0e22051bd704333c
17d410e0cc23ebf2
2736e428e12a3822
c5e814cdfc30e705
fad60fd9e5fe0f18
f8fa0cf82206f104
e8f1fff9f6121d07
cce91e143cf3a5c0
2e29df0ae615e717
04fd110a220afb08
f6400a1fef0f31da
0fcb10c307e321e4
0119033ef4ff0b0b
46c312cd08241afd
02d310fddd3708eb
dddc130a18c60102
e4010f1d11e65118
02db24df11280ddf
2935e629e32b3920
c4ea12ccfe30e706
f9d60dd8e5ff1017
f8fa0bf72205f105
2906f515ff2e2707
f2e930d03a1dd9e7
c3edea09ed1a1325
ef0b0bf110e200ca
f7e3062dc9d30cd4
001bf7def9cdb1e8
0716032df30bfd09
e1eb30d6f4f604ad
1e4fe525f3f306e2
d7ffde1d16e4cb06
d6f1daf5eaf329fd
36b321da20182fef
133b0000e20dfad9
fbe507f51f08ebe4
41380a02f917f6ee
02cee80c160ac8f0
2905f615002e2706
f1e92ece3b1ad8e9
c3efea0aee1b1524
ef0c0af10fe2feca
def60721d0280dd7
0f1444f60f17d8c4
f71f1e04f5f62ef4
d20b07d90fcbffda
0706d51add0f0ddd
07caebd71ad3fadb
0524eb05efcb122b
e7d92aeaca16eff8
0b21fdf5ecf7e3c1
07f011dc13fe1d3b
06240914dbf3fc12
3cf2180d09ddcc02
2d311833de0f1711
c7e4321018e5dfcd
1ae703fbc1152d42
eedadcc4fc0ac5f0
def70821d22a0bd6
101444f31017d6c5
f8201e03f4f72df2
d30d05d90dcbfeda
0f10eb41eddf12e6
09d21f023fe701fb
0614ebff1e2c060e
dac9220b250b2417
ff0c1be619fa2701
0cc0f9d934e30923
e61df726f0c31609
efd316da050fddd1
15fa083022170f16
de2811ed46f21d06
c723fd08c30b2105
ea2122d903f4eeff
130613110d0eea19
23f6ece8fad4a6c8
1f15f51bc4f36227
c2e209111fcedf04
0f10ed41ece011e5
07d11f013ee501fb
0714eb00202b070e
d8cb220926092516
1f11f928b82ef62c
dbfa04fadb1f1829
1befe5fad8fb0f1c
f8efefd9fe2bad00
164f0801c3fd2a0a
f3f52820dc05d6d2
1acfde401741fa04
f0c422190ee5f104
09f30121e8e418f7
ecf420d723eadd0d
d5fe040fef0b1e13
34d9cfe7f2bfb8ec
252cfe2fbe140c0c
06beedebfffd140b
ee26eb13e4e91d06
f0020ce63dec1af9
1f10fb28b931f72c
dbfc04f9dc201a28
1aeee5fbd8fc101b
f8efeedaff2bad03
390af6f8f6dc6aef
dbfd0ed3031406fb
d732e2f7e3f119d7
20f1eff100c00ce4
17dfe7ecec303c04
32cd0fc11822fb00
0d401219dc12f2e8
08012af419ee0bf7
0523fa07f7252332
dc05e9e8fffad8d0
fde823351afaf32b
132001c928dff10d
1e3bc719ec1e01fe
13e6f4f50cf4cddb
6a17f20dcd002402
ecc9faf82d01fd1a
3908f6f8f5dc69eb
dbfe0cd3041406fb
d933e2f8e2f217d6
20f0eef1fec00be4
10ffe61af536210f
eef84b1015dc03ff
fa01ee30cdec0d21
100f14f807120717
df36fc2bd41916ff
e6b726dd2415c90c
2ed21b1d280d02e2
0ef2fb0108e719b2
27f82623d4fb0ded
040bfdb80ffaabfa
1ee4fe2f070d18fb
c6cf02ed1be3fcff
134a10feef1738ea
f8a9e1f90bf43101
03f0df08e6ea461f
15c9f52514f2e3dc
10ffe71bf737210e
eef94b0e14db03ff
fa01ef30ccee0f20
100e14f708120817
043cebeae9f6ece6
c9f105fa25f0c7fc
26351a03fff84219
e2dc07c83ad9f2f3
db04fe3810e018d6
e5f7f2be1d04d010
20f3f8f60624fbf0
0cedf1d707d9e1d1
f1fafae5e6fcd31c
f4d323f832f80dca
1b1aed53f71dfb13
21c8cee317f7e0fb
f706f1fcf1380f03
d110201418e510fa
f7ff151be3241fda
eb0932dde3398ef9
063cebebe9f6ebe7
c8f305f924efc7fe
28331a02fff84316
e1dd05c839d7f2f4
f02bef20e4162711
ea0427af230cf2f6
f4e617efe5f317f1
eae90ed935fb0328
0219423b0201351f
eff4ecdb2a30cdd3
1c29cee7dd1304ff
3be5edccfb04125a
160bf82afe1d1dfe
dfc908f8d8fae820
1015defbe1f33f0d
e0fe0ee64addfef8
2d1205dcf00b262c
fb0217e10fb316b0
0a0307fd00261fdc
e8eaf8fadadcffe3
f22cf021e5172710
ea0424ad240bf1f7
f3e716efe4f417f0
e9ea0cd835f90428
f6f7241fe8fe00f7
caeff2ca09cf1216
3a21f41c191709d8
ea062ed73bf50af9
313d0af2f1fd1312
0dc44bfc0ff7b7ce
2be0e20cc8e9f6ce
06f6e0ecebf5f2dd
fb1b2a12102ef3f7
32df02c925f1bdcb
1a2f01181d033514
140807e2e021e9ee
25fd16f8c31834ea
1bd7f3dc31f4d31f
1618e719d123072f
e91c121810e4ea18
f6f8251de8ff00f7
c9f1f0cb08ce1315
3b1ff51c1a1607d7
ea062dd63bf30af9
ee203c14e0222f14
01e0b6f62a0fcaff
25e9262ff00a5ffc
fb111f0ff5ebcb0f
133f0900deee10f8
e7011c0bfc0a1ae8
122fe0360f0b03de
0bff00bdf9e602ed
1108d0f9db57eaf1
dbdbfeecde17daf9
dde4da19c325112b
e2d7f5c31bf5d1fa
391c280eee37ed24
12001efc14fe0d1c
0c01d410b7001eeb
d5de0de1e00cf100
ef203c12e2233012
00e0b5f92a0dca01
24e7272ef00a5ef8
fc111f0ef4ebcb11
ed301212c8010fec
f8ca1cf421c8d9e0
18e91239c2050a07
f6e81ec9f803c6f1
50030bdaf61b5f05
e1dcf9b719e2dfd3
f1032017fc150a18
01efc41d11c3f7f0
da0ee620ec160b17
d9c81fcef60ef636
f7bde6edf90dff24
d6ca000716f51423
351a1115ef2017ff
d1dbe7d8d603e12f
eefed00ffaf603f9
09230cdf1c17f916
ef301212c8030eec
f6cb1cf31fc7d8e2
17e81438c2070a07
f5e81cc8f803c5f3
f813e4e6dce204fb
e2ec1fe71ebbc6d8
320cd81418212f32
b1b021e821faff20
160de616f9120623
f3d7e7de3cd0ee08
f8fb322010c906e2
05f9c9eb05c8f0ed
0005e310e12141db
10eafa07e721d80f
f8f8fc4b10e60808
ff28e6e7f7bedc21
f521f709eb1d0807
b7fd22f51408c8f5
18311c12ecfedbe5
ff0ed3de3fddfff0
f913e3e7dbe404fa
e1ed1ee61bbac4da
320ad91619203030
afb320e720f90020
0d12e50fc724fe27
e102f51234080828
0a2e1f22f5eff831
eacc0ff215d31f20
16e72013e60a29d7
fb11fcf00e00cf0f
1ef3f7feffef0122
15e707dc0ad4bcc1
390b3d1ae3141e24
01eb48dfc6f5d413
5a0fb82e00ed21db
f7e9e2c3f3c9d40e
fef41cfdf7130dda
18fbf9072cd2e4da
1307161c1220fdd1
0bb808dc2708def9
0e11e610c8260027
e103f51334070a28
0b2e2021f5effa31
e8cc0ef213d3201f
030fe50ad42bf81e
2feed9d8d4ece8e7
1ef9121ec800340b
d4dffffef9e7d115
0200cb1af40a1bd7
e51aefbb0cc9ca2f
19242c3df70febe3
c82e23f804eae704
2bfd10f5cc1d14f1
09dde6f117d3ffc7
22150afb1dfc161a
e5de4addeeec1ccc
151d220abb16effa
e6fcfbfcfe32de2d
e4101aecf3191bd3
f9cb10c31612b4ec
040fe50bd62cf91f
2fecd8d9d4eee7e8
1ef8131dc8023409
d3e0fffef8e7d217
260df4fddef31ac1
f4fcd02512e3f0f4
49231e071a182f0d
f1fedf04f5ddd9ff
28f3dd2503f2fef9
d8e91608e4d8de1b
f60be519fff64815
f3effed820dd09fb
33f6003df1122508
09e933020e07b2f7
02221609be12d40f
00eebefff3f00119
1738f81bda32dd3c
284a19bc0ee2b816
f11b0446d50b10ff
dcd9e7d60afa0d2a
260bf4fedef518c0
f4fdd12711e2eff5
4a201e061b17300b
f1ffdf05f3ddd901
0ffbf8160e25f709
14bdebffefbffedc
2eed0f41daee01f9
d6f9ddae04dad1f9
06f6f7fdd92b4608
e2d5ceee1afeed27
31d7eaf8e2221104
d910fddeea26d0e0
5c1110fcf730e2e2
daf83bdf350b053c
db30052b132812e3
06ecd10513e5b5e6
0910f6eaea011603
0a06fb03f404cf28
0714e418db1606db
17d503cbfe0901ca
0ffaf9160f24f709
12bdebffecc0fcdc
2deb1241d9ef01f9
d6fbdab003dad1fa
28f427e8bc03f6f9
f0f1e0e302cae2f1
0ff418d101164f0a
f5b1f9b0f3ecd5dd
191919fbd1f9ec32
d41e06d705f10f18
37fc18260b0625da
e3eff2f112f4df1a
fe282a280e140ac8
d9073af30638e512
1d24caf0df0e2e09
160b1fab26d6d8e5
2fff0613f33601d4
e6f20afefcf6f5f2
f704254af62b06ec
3be50c0febe0f905
27f226e7bc05f5f9
f0f2dfe500cae2f2
0ff316d002164f08
f2b1f7b1f2edd4de
18120bfdcb040bee
0ccce8e700e2e62b
0c18380901c315da
d9ff19b9eccf1b04
09e6f90402262b32
cbed24cd3bf703f9
17ffc310131a35fe
d800d7020de6eb02
1cf716dff0ef4bfc
d8f71506f5fd0bc1
daf5e4f9093440e3
ee17f1e708cee84a
22202c2ed121e007
04ee02dcfe0608fc
25fdfa48f30f3a0f
0bc1bfef13d6f714
18110bfdcb060aed
0acce8e8ffe2e82c
0d183807ffc313d9
d90016b9ead01b03
ecfc191405202803
ffe7cddce3f5c510
0eddff27f90ee6fc
01fb08d0ddd8dd16
2723063be621163d
1ee51ed401e703f7
e4292b0c33fbf8e2
d0fae8e50c14e006
f303fdfeff15f3f5
f4fcffdb21c9e903
43fdedfafc10feff
0101f30235dcfd08
3108e925f5f02799
cbd8ede02af3faef
283c11f10abd34ee
f536d8d441d6d1eb
0a250022ed0cde0e
a6ffeef323cae6ed
322c22dd2afe0c1a
0ef804b7ffddb803
3f170ffd0a1135c2
2bc212ec1efae40d
02ed00ecfffb18ff
fc34b7fe21d4bb27
211e2e15ff011dc5
f615f4ed36f21d04
0004ea2ffae4100d
bf1717d3dba400dd
f8f5e924011f2fe1
e2f4f0f22fdcf6f0
1c08fa14fe1deeec
0aecf0eaf118fe16
0b250222ee0ddf0f
a602edf421c9e6ee
332a21dc29fd0d19
0ef701b7feddb806
17052ade0902131e
f1d221aef6d1e80c
1bf11af30adf3d22
ee1cf0e0e6d1e41b
1f20f53bf7193507
e9ecffc024dd1311
04150a1f080642c7
e71f0ceb1c07d7f8
f5dbd303ed1cf5dc
09d0f40ae2d2eb1d
3cf3f40ef6fdeff9
d806fdfde7fdee07
f35a4aebf4f61af5
02e1ba0d19e60314
25e3111fad271ffb
d11a0bce04bd26fd
170429dd0902141d
efd31eadf5d1e80c
1bf01af209de3e20
ef1defe1e4d2e51c
edd8aff8fcdce011
aa48d2c828dec906
1df2f5f6f63e0ae3
16c2dbcd28f2ea3f
21020b2c0d1e1cfc
c90d11f011ecee0b
1332171ffcff15fd
c6d1f5e2c8d7e6f9
16fc400a0726f0f6
fa0bd2e932f21015
181d0208051afc0b
13d9141a06f5c9f5
014020ffece71bd8
ce0516fb02dfad04
01f50c121227ecf0
021be6d401eadcff
ecd9aefbfbdde012
ac4bd0ca27dcc908
1df1f5f7f83e09e3
14c2d9cf27f1ec40
0f0c291b1d1f1331
d8eadc21ffbe1efe
19130038fb3d04e3
00fdf5deebe708f8
d0fdfa19d4231c14
dfff04f7e618fb1d
f5f0ea21fb4b190d
bb15e3d9e721f8f6
153d4920f0ea04e2
e401ed1224f9e922
0bee0a19fad33fe1
e624d00932bd0216
0227f60f08191af0
ec280cf7c5ece43a
3008ed0cfd0237d5
d1cd14e057dcdaf0
0f0b2a191f1e1430
d7ebdd22fcbe1efd
19120238fd3d03e3
00fdf3dfeae807f8
1611ffe5f0f11ace
06eae516fbeffefa
2823dd12edfd380d
d4e4ebc105efff3f
241cec0201122237
d001eb0c03d2d6ef
0603fd1f0d2a2611
fc0bccf0f8c51916
12f7db25e64b22d8
fd18fe131cf3dfe1
04f7421f1ee1f82a
d7eee8b20100da15
1efd1d0cfc0a08bc
cb05b8eff0dd0023
07e3ba02f643cdc5
18fadace1817cf08
1610fee5eff218cd
05eae617fbeffefa
2921dd14edfe390b
d3e6e9c105ee023f
0d0cfc10f90c0607
c6f6e60dede2f7e9
285819fcdb4f14f7
0be10ce706dafe25
042317212b29effa
e51bfed4f81bb849
2be50153eb111d2b
030bd9f8dd0e3812
27f3f5fcd600fee6
fd20fdd7269cdc1a
19f614efe611ff10
ec1cd2fde6ffff14
08edf80702c43321
01fcf7fe1fc4e543
1b0805391a0c48e3
dae1de0c02e5eb0b
0d0cfc10f90c0607
c5f9e60eece3f6ea
2b5619fbde5113f7
0ae00be704daff25
e6d91000d246d6d8
19f0eee5ecf6fbee
370009ffee0bf4fe
f3fbcfdcdf0ef40a
f2dffc12fa05e7ee
eccfff12f8e71009
20d129e8ed2b52e9
bb0bdacb05f4b6ea
3bf2fc25f41e210b
deff00c8d6f9fa2c
efee2a1e031f3a13
eac6120611d5f42b
222c09f111ea2bb4
e6d6f5ed15bf2132
11fc2c2f112226f1
dc0d28fe1f13e9d0
e4da1000d448d5da
19efede6ecf6faee
37fe09ffee0cf4ff
f3fccededf0ff50a
d53a291a0c321504
b4e7efe317c7ea1e
050af3321442ddcf
dcfe1303f2f8f81b
fcfa3d0fdb1d01c2
f30315dbebdfef0f
e00b2c0e02194aeb
e8fbcecd2c02aef6
160de9002227e83d
d7e9cd03ed161de4
26f5f7fbf9f827e1
c63bdfed1b0aee12
3c202219f71e1317
0338f800f4e2f429
1febe501351820db
f60409033e0e0312
d83c2a190d311503
b3eaeee415c6eb1e
050af5321641dbd0
dc001303f1f9f91b
21db1a3819215d0f
de253a09fdcbe71d
31ea2411f53814e3
faf633de11de24d4
f922010b2f082af9
171ade21ef04ec25
1106ff23db1a3cb0
e81818e4eded18f9
1b154915eef013ad
dd15e82704b6df25
16ef400bfa1420fe
dd05e6e72915f605
03fb1d10fb11e1ff
e4c6eef7e8f5fce7
1718e3270219e3f7
e2d0c0ee06fffd02
1fda1c371a205d0b
e0263a07fbcce81e
30e92510f73813e2
faf632dd0fdd23d3
33052efb02351701
d6e904c5f9f2c133
25d902f926f8e9d2
e1e9e3030bd1c714
19082cef14222816
d3ff082ce7cd131b
0bf74247f1411eee
0c16fce218f1fc1a
feee370219f3d502
15faedcfdcd1f803
17ecf8feb51b13de
f8e7161c0efa05fd
2406dbfdecb328fe
bfe7ded5020dfc16
19c1fa22f230f4fc
1dd6e3cde2d6d513
33032ef904351700
d5eb02c4f8f2c335
24d702f926f7e7d3
e0eae30409d0c816
2ce63b10080e02d4
0fe410cf01f6f700
0b054d080a081614
e20aefd7b1e93033
3fcb50eef6124201
e40af8c809ebe212
310fee0bec3c1b21
eb102816f5def2dd
1e0fe601b70021da
f6f4f416e9efdffa
1e160554192222d5
101bddf522f3092a
fd054cf3e3211323
06f4eefde1d4fc1f
1cffd6101107f5a0
e1fcf90204000812
2be43c0e090d00d4
0ee30ece00f6f701
0b054d050a081713
e30beed8b1ec3232
1ed0e948c317fbe1
ed14150ce6f0f403
00f9f8fffeed0633
bb1cd00217fcd54a
01fdf1fd32220201
d7eb3007e0ded319
0a1431e0fb132622
f70ad3d2e410d517
17eb10f3040cefda
02c7d9aa10de2402
10dbf52be61c1ae8
ef0ac7df1007fe39
1b134723120f0e1f
fff5c4f7ccbef935
0e1505ddfb100ee7
c605020e0fb7f217
1ccfeb49c419f9e1
ee15150ce6f1f404
00f9f8fffded0833
bc1ed00317fbd84b
0eddfa1d01f710f4
e700bd2ebdcbf428
0aee3019151219da
d8170408f4e1dd3f
4e100cfd9710230f
fa0d17fbf4f4f025
f20a18fa1715f424
efdce4e2f705b2f5
18f70c2b1a48fef7
ce072bfb10c61019
0b04ef1814fef70e
fe0d00d71ffeec08
1ce92d3516f1efdb
05031402361b0041
101c7301143dfaf8
e204ddfbe5d5e904
0cddfb1d01f70ff3
e701bf31bbcef528
09ee3117161218d9
d9180508f3e1df40
0fd31d03e5b203e2
e2df09daed0bf8d2
e0eede18e40f05fa
0cf51312072209f2
c52304dcfbaa012f
3ae7003022061ede
f11012f8bcf81823
12ed25eed9282ffe
f836c8f70b09d1e7
1d122efd29d42abc
e4f7f4ea11e70620
301652171e2819f0
0e0ef50b08f6f626
06031a18161501f1
e7c2afd0f2c32205
440700260303360e
e21a07f921070f13
f51e6217ffee2dfc
ddec12d20be413e9
06260313400a36e6
ea0909f80abcf31f
31ed1c17fa270502
ee0ed413f8cddf18
09d511f509d7d3e8
163ae71cd0ed0f06
2dfc0339d9081fbe
ea0ee71e34ffeb39
f5ccf6fb322714d2
e104141cedd5ee07
06031b17161500f1
e5c3add3f0c32204
440401260303360c
e31b07f821061012
2dbf1c0623e7cd1f
fd25090d01d01f35
341f1b3c2af8fcfb
d846f9f2e4cbd2db
0d2cdd1efb4136ee
0014e1230c300b4b
070b0d14f81e22c3
0df4d00febde1f0d
09ed172d2934f6b1
ec00e4d621d0fb17
1d130817050d1a00
03f9dcf4f7f0cb0f
ec020312fadb14ea
dc01d52429db0d05
310919eb192e0a06
ca16edfc0304c303
2bbd1c0522e6ce20
ff25090d00d02134
351e1d3b2af6fbfc
db47f9f3e2ccd1dd
2403e714cff005c4
f1efdecb1b130303
fff4503012f70cfb
e93000e8e7dedd1d
2bf73b10eaf60c16
36f61bf7f9c0ff0f
38f8e308ff210ef4
db0ad20ae2d2d6ff
03190ee91ffd1cfe
fd1dd4dde2c9ea36
17d92b0d4c1904e0
e320d90f089e4025
24fdf504c4ed0604
b9f3fb17fadaca14
d9f312f206fef8be
ddebf801ce0211fc
2402e815cff203c4
f0efdccc1b120302
fff4522d11f60bfb
eb31ffe8e5dfde1e
08d6411e04f7140a
e801e1d0ffdb0b0d
f2ef22dc101e1822
d1eb06360415f522
31f101fe0df211c6
041cfed9ecdf0348
15e10eeb250d30de
ddfada07fdf9e62f
26fe150e4c38eada
e3bb29f906e923e3
14ef4ad9fe3128fe
402df7e609cd2000
30e5fd35e210ec19
fae7f2e0d2f2d507
1eea1b22d00ff6f3
dc01e1faf3f5df5a
07d6421c04f71409
e802dfd1fedb0b0c
f2ef20db111e1a21
d0ec08360515f622
0802691b48180cf6
ff0dfa04caf7d736
25c7221e03f4e904
141d08fd0c1e1a06
422b2bd407232cbb
c815c61404ed07fc
27300d35e13cfdd0
f92feb01eee8eb1d
f7fc1228fe1307a7
01fa0af90f0ad700
0ed901e8fb2e03d6
e807f3eeedbce83f
321815edf4fdf422
0f050ff7da0ce4e2
260aea121128e82a
f833dae807e30812
08016a1749150bf6
ff0dfa04caf9d938
23c6231d03f4ea05
151c08fd0d1d1a06
1c3149433ef5e608
0d241101f6cbe452
3c0106df0cf843e3
e8d81a11f701e216
ffcf10e628f511fd
39f6d4fb23e5080c
3decec06050f04fc
df18dc10f2d211f2
280739e3ee0c23e0
df30ddfa01f50520
0ef91005fa1a0ddf
f32b04be28e1da42
fd093e170127d1fb
da0debfcefe1fe13
05d0dfed4af8e1fc
ebefcbc5f6d3fdfd
1e304b413ef3e609
0f231101f4cce753
3cfe05df0bf842e1
e7d81a10f701e317
0bd714d6f024e3c5
cecdf0bcd8031c2a
4be43119fb30fbe9
e3e915d6dae2ddf1
02fe15eb270ffbda
c82ab5f9e9f2e528
1fdc0c361d0c15db
f3382de60c00151e
fccd2b26d41e0328
d2daf70aede1132d
fb290bc2ef0e0fec
fa16f61413f1e6dd
ebee0df633ea36e7
0afdd2dde1dd001a
0fec16cbe535f8ff
0404d8f8da13e81c
09d712d5f225e1c6
cccfeebcd8041e29
4ae13217fd30fae9
e2ea14d6d9e3dcf2
011bfb0803e31af1
ec06cf27f9030029
3fbf3208fce730c8
af1a13ffefdee001
32f01ff030e700c5
13eb16f4dcdf131a
213a03ef052410fd
a81cd6c80dd004f2
faed2002db110aef
f323affddcf11621
1ef703070ef6ea03
3616fce0e9a3e941
e6dc3108f4e90c11
f907f80fc6f1f918
fbe40125ef3bcbe2
fcf2ec0fedd2eef4
021bfb0802e31af0
ec07d028f9030129
3dbd3306fce82ec6
b01d13feeedfe003
2013fa0913000ff5
ce221a2d13dbf6f8
e2e02711d4f9040f
de0eeae2e2d80f1b
1f0407072411dfbf
d702f5ea16f93429
15f3f9f2fa193cf5
ee250019f6e32f11
20cc0b0109f939be
f721dff0f8d8d81a
00022f2d0e450ee6
ef2bedfdf419e412
27345f1efdefdadf
f61fd60eb4f2e1bb
f9281b00473912f0
1711ef1cfe062340
2112fa0a13ff0ff5
cf241c2c12dbf6f8
e1e12810d4fb050f
de0fe9e2e1d9101b
270e3535e807d3ce
b9e8fde5ff1a0655
15c6010a212103e5
15fad0160df9ca14
31c33a10181328f8
f106de2bed022725
11f10500ed54f8de
c13300dfc9eff81e
edccf51622fb28dc
d9f2f0eed2dfd428
ebf529e1df13cc33
e52af81fe5e2ee19
fff412dff711022c
f4dee2f8ebf24014
fe1d00f11e0a1c0a
160fe4e1f3f7ea1a
270c3733e807d1cf
b8ebfce5001a0954
13c5010a222002e5
15f9d1180df9cb16
071213fa271d04d5
360fdd180adc1418
10deef023ae8f1d4
07fbf5c9e7aed743
16f83308230504e4
fff7d8ce07ea2003
42da0af21deb2a1d
cc3ddf05e30bfcfc
2d0bedfe0c06fff4
d6ecea072bc94615
07d716fbea363e04
c2dec916fdf20542
2fe905e700fee5e0
2510f1ebae17d90e
ecd02af8151d0117
fb1ff5f524fafd28
081213fa281b03d5
360dde1909db1518
0fdeef0239e5efd4
07faf3cae4afd944
0ff6121026f2052c
1140e6da02ee0a13
1ac537f62ccd0019
370cecf7f1f7dc17
1bec34e616270702
f7f3e805f7b13c19
1ef243f712d7f7f0
eb38d8edddebd15e
f4190530f915fdc6
fa04d7fce80ae6de
21cf13de203302dd
f2e5fdd20acfe115
200ef2ff1608f7f4
d2fff417e90a2a2f
2001dfde09fc0ac7
d71801142bac131e
0ef5130f25f1072c
143fe4db02ee0b13
18c437f42acc0119
380aecf8f1f7dd18
2fce1df30a1816ed
dfeed504eecdfb12
f2eb2bf524fff7dd
f10dc90ca6bcfe33
eaff18ce01281e01
da310929f6cafdf0
0f04161e020a18df
022fd5c6eed7ef4a
190510e00de514fa
060f29dfc7e12c38
0110361811f01723
d8f0d310fcef021b
2ed72302eb1dd5e3
e402e4eb0817dbde
dae2c9f600c5bceb
e21dfbed0c021332
2dcc1cf20a1816ec
deefd506eccefc12
f1eb2bf424fdf6dd
f10dca0ea4c00033
feb5f10e21fedade
f20cc8020fff322d
f6ec08dc0708f4d9
ff34e3f217d90825
16ef0be36aee16cc
baedd5fd07e2fce1
3af025d801fe0bff
3f01f80cd810be06
c30de4e2fc21f7fc
d825ea09d5f7301e
14112029020307ed
f0d9d2fcd1c2edff
090a21fa160c13ca
d043d5f7fafafd06
12dee219134bf5e8
d313d5db1a12f711
fbb5f10e21fdd9df
f30dc8040ffe342c
f5ed07db0708f3d9
0134e3f316d80925
f1e4172b0540f5e6
060f2720ce35d51c
f0e0f0df0f41232a
f619eb0edbee0c03
12d8171108e7e2fb
ebe3e21afbe0c609
2c181b0c08fd13cc
e81be1f91e113c02
e1060a1122e0ea03
defad601f7fef8f3
34e42e15593aebe5
fcf9dc23fec6e231
34eeef0000fce2ee
ec1ef1f1eaf9ff46
fbb8161de62cf0b3
fc11b238e3fe1918
f0e4192a073ff4e7
060f281fd037d61e
efe0efe011412428
f719eb0fdaef0c02
dee8fc0322eeebfb
081af4f7bee81414
214924c91be81907
f917e71903240125
e0cb1c1810edf7ba
bd2de8fe20c916e4
1eee0602e1fb10ca
100ce83203f809fa
c7fd17f116f104ea
c833ccf5f2f7db1b
09e03808eb19caf3
f20bda0bace20a11
46f30435f605e9d8
e8e6feecd5dde10b
16c61a0f172b1ee5
ef011526d7ae151f
ddeafd0321edebfb
0919f4f8beea1513
244822c81be71906
f917e71904230325
20edfa2f15edcfb1
dff7030df9e820f1
130839f820d13010
08430503e5270714
fe1c25114cfc1af5
2507fdf2f9f6210e
11c6e3e4e022f9d8
f513ce34facb0e2c
f30ce225300c0ed1
c709d60a08fee516
f6c72e05172c0f08
fcf4b6f704cdff05
1ae51f081d4e1312
d300ea220ef70c56
19e60bd93be6e711
0b3ae40dfffa1e24
1fecfc2f15ecccb3
dff9030df9e820f0
130738f61fd0300e
0a420503e6280714
1cfb08ec3b18db02
0504e960fceb0a14
23d61d0aee0231ff
f710bfe3c638d33d
39e2f907fa311bc6
2cf1f9d1fd0b371a
e6ef0bf0330410f4
0549c9ddf2c4f7e4
1efa02fe22ed0cda
b920dfe4c7f72413
0fe409f8031e0bc7
05f506e80ad40f23
3ef61cff0efbc1da
15fcc42af4051bd9
01e10bcb0503f6e2
1b150313f9e7f9fe
1cfa07eb3c16db03
0503ec61fbeb0a13
22d51e09ee0231fd
f810bee5c83ad53f
2be21ae80933f615
090308f1def821fe
d5b9fefe03082312
f22dbf09f0f21a28
11e725222f04ddd5
e701fc14a50c0af6
0fdc44fc08101206
cd35f534ea0d0e29
252736e9c73005e1
0123d8fdf7d5f21a
12ad2114fdf4ebbd
020d06320801190b
26def5e4280c35f7
07d8ed02dee70e1f
fe151e183b1cedf0
1dd925e30b370b42
2ae119e70b33f715
090207f0def921fc
d2bafefe03082411
f42ec00beff21b27
140616e8ee1c1106
181b20f2caf21c1f
08f43efc0a15fec5
d60ef51acf112622
15c7e1f44d17f0e7
ec2bf108f8f32414
cfdf26be0a30ed21
e922e30f16082ef7
55d85f0728fe3009
d505f60b0b0de728
d2e0211702221d04
24d7f8ed25331743
10fd0a1431ffffe0
f41be01ae1c31808
01dff4f2feecf0ff
f2f1e1eec5ebe93e
140515e7ef1d1105
191a1ff1c9f41d1e
08f43efa0a15fcc5
d610f61bd0122721
08d31ace33ef06e0
e11802400c10def5
1ee7fe0ef7f4edff
d70eff2ffa041de8
26dcfb066b1dfac5
e7230315ff071024
02e6ff141d4ef2f9
24f2c00ae7e5dd19
0c020031dde1e9ed
f1f3d41ffbe70929
dff7400ce129e0aa
f31de511c20b2918
f3fe191225eefb21
0516fc1fcaf0c911
03bf25021836ed25
fbffdce40a112345
06d318cd33ed05df
e21905400c10def6
1de6ff0ef7f4edff
d80f012ffb041ce7
