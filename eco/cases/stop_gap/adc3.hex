fedd39d4e806ce01
1cf4f7f7fd3312ee
10f13ee514fed2f8
100a2720030c0f29
d6cf4cd81d141fc3
0ee4fcf6c9cc01f2
35e70211281dec13
dc49fe0bc9eb060a
e8fc291a0fe500f0
9c150bf2dafe00fd
cfbd280019f2d5d8
19380cfcedf300eb
131befdb25cbeff8
20dbe126d7f00d22
11d5f5e0fe0df6c2
c6feeeebd60b4b01
eb041df1251415ff
d80ef9ffcc282427
ded802081813d204
24450528e203eff9
ddaa1f0a0d05cbd7
ce0af914f3d9c612
fbed18cd120a1b16
041dab13f6ff021a
d53bfb171d2ec7e8
ec34f304f2d9fd04
f9dc3ed127d805fe
f007e10915252207
01effff3d1d2f9d3
e3e41024f0e61b28
05d0eaea4003fad5
c6fdeeebd60b4b02
eb041df2251515ff
d80df9ffcb272428
ded702081813d204
de25f9fff5ec1427
d6f8cbdc360f20fb
f541e705f4142cf1
0d0c15d824e7de47
e90fd71a0ddfe6f7
09123706100ec8d0
f8f00511f4170a31
070c2b03241a003b
d90fe5fec101201c
17e7110f090b09c1
ea3df0430e1ef726
caf22dfb060addff
0d3adf11c60b1607
bdbb1eee1c2408e3
f3d928160bfe2727
0bbffe101deaffba
de24f9fef5ec1428
d6f8ccdc351020fb
f441e705f4142cf2
0d0c16d824e7dd47
db27ee04c534e1ce
f8dee5dc2c05d9cf
302cc727df161e0f
ee08fe05ec160904
0bf8dcf9d0da2609
25b1131bec07cb03
de17d1f7aa09fc14
1ff1f51509f1ccbc
2e07e4ffeac5040e
dadf21ff0b29050c
060ec42c141afc27
fceffed648181fe2
e102f62c1be9fcef
f4f00705100610f4
08070512ea1c313a
42effbcafdddd0dd
db26ee04c434e2cd
f9dee6dc2c06dace
302dc726df161e0f
ee07fe05ec150904
be48fa09d2d20f22
dde84dfa2e0a03d1
0800ebdfdaf3fe3d
1aee19f12118fb18
11071f081b1bfad4
dedb22f057f90ff5
ce0ec33ae9111d3b
f0ef380a1b0ff401
f9fe2f3612113b10
fc05ef1014e9fb10
e90b1dfb1b042004
f3de15f91e04c6ee
f4ffd6f717e4f5e9
f8d908d709da0df1
2939dc1cc30c3c23
21f401dd082f13b5
bd47fa09d3d20e22
dde84dfc2e0a04d2
0800ebdfdaf3fd3d
1aee19f22019fa18
f425d4faf4ec00fc
0bcf481f3900e721
1deac61bf8e75322
fdf608faf72627fb
fa07fecdd9022ce4
eb09f2e227ca1112
eb23ef3af8dc49ef
f8f10bda08d406eb
33051810eeceee31
0fe80e132e2fe1f1
111fd822e805ee17
05da16f948fcf400
f2320319fa471a2c
3bd9f904f61413ed
ebfdd318fb072050
0ce7edce0afa05b4
f325d4f9f5ec00fc
0bcf47203801e720
1eebc51bf9e65223
fdf608fbf72528fc
261be5c6f51815f7
34eefeba23001c13
e503182dfdf90b12
f3faea1148e8e4cb
24091e0913f61d61
10d023f7222b0de7
0c10c13ad820032f
39bc1ef8fe09e8b9
e1fcf80e1b0b2bf8
d9f83eeb31f3ed07
f92dccfd000c1a04
e3d8ff11241416f6
e100ecfddec6fa1d
c8f30fd9f3050016
fdfcf01cd5fa2e28
2dda14022403ec3e
251be6c5f51815f8
34efffba23011b13
e402172dfef90b12
f3faea1148e9e5ca
053de41cf30522f0
15c2f50c1a3cadf3
f2fcfcc9e41bf3e1
d6d2f0fb07fedc13
e9e5a4f9de121d0e
cce90710f81014e9
cb300906fcf5c741
0de23dc3122bd9c4
ee31e72bf50f2fd3
ffe514f91def1cea
ec0e0c05e40a1041
f107f6d90ad7f5d4
df23f42feafaf92b
081cfcdd50f3f0fc
0202e1fb0bd30e03
dbff34ef2a1000e8
043de31bf30523f1
16c2f50c193caef1
f2fcfdc9e41bf4e0
d7d2f0fb07fedb12
d428fee6c4f512f3
f1d81225250adaf2
f818cd1b3b0cfc22
eff213b612ecfe0c
193eea182103370d
dfe30cf24312f705
1a100826dd1ceb59
25efd4def435f6de
de38e92ebf233323
f2f245f41543f9e4
e92927f0fad920ee
f7e01b0514f001c4
da06ea0a0d36e403
e9ff110d2bf7d30a
e7edc005dee9fa03
05280ff82a0809f1
d427fee6c4f412f4
f2d81125250bdbf1
f818cd1a3b0dfb22
eff214b612ecfe0c
e6ded14ee200240b
ed032511270308e9
075fcd0aff07e2ef
10dfcbfe4908dde4
07200bf5d42dd913
15ef1c1e232bea18
1dce2dcbeccf001e
1ddc3cf01ff4c6da
022efe401a021812
0fef1eee032df7b2
fe07d50df5f13127
f4c940f63e0ed3e6
f2fe0724f62517d3
f9dd14ee0a0703f8
0723f50b1d060c22
17f3fce312ec24fa
e7ddd04de2ff240c
ed032511270309e9
065fcd09ff07e2ef
10e0cbfd4909dde3
fe08fdd5e30aeb2f
19da360a1c1c21f0
e3f8f545fbea2201
22bd28d91d0bdbf0
02ebf6fbb3fcdd0e
01f1e7d918f9c9d0
08050441efd2e1e8
f9d02ac52bf0def1
ebf3f7d8fa1a2a05
fdc4032c01f7cb0a
2e0ab2000c334542
3209e2e7fb040acc
f4f3e70df0f716f6
f8bf1cf630faf3e6
052bfe1ae3e9121c
dcdc1b0cfc213711
fe08fdd5e209eb2f
1ada350b1b1d21f0
e3f8f445fbe92201
23be28d91d0cdbf0
f525c50707f1381f
36080ec6fde30be0
f70fd31ef00c013a
fd0d2211fa0a0904
f1f72002e7f42aff
fdfaf6b43710f0d1
3700c921f90258eb
f8e5d30823ed17ed
d22cd8e1df02e005
f4aa1ff53d1acae1
e01de619eae1fffc
0cdb0ccd3218e2ec
100e09c8f8e2f5fd
e0d3f1da061442e3
0c19eafec420310f
18042e1ce1e4f7eb
f525c50708f13820
36090fc6fde30ce0
f70fd21ef00b003a
fd0d2211f90a0904
2a2df33be1ea2f14
14f90ed9e613d729
fa3507f8e2ff27eb
03ea08033df4dcee
f6fd0c15d316dc10
f6d224c132fd23a7
f71fda17dcd7eaf8
0dd9ea162be1ddd1
18fedcebebf63a21
39dc3afe1b18f4cd
de13ce0010322cdb
dbe1f7ef121b0ac3
ecf3f7e918e5d016
06e735fe0804dae1
cfe82315fa25f7f8
cdee2fec122b04fd
2a2df23be1ea2f14
14f90fdae612d629
f93507f8e2fe28eb
03ea08033ef4dcee
e615f527a9050315
f2070cf0182e28eb
fa06274bee15eff5
1aec283cd72327fe
0808bef901f52933
34070dd215f5efec
e620fc1b04072119
d4f3f4df2b01c2cf
0d1cc90ef3ee162e
e708d7e500070d20
dff8e827e7fe3611
f3c323df1cfbe0d5
da55e0facafb09ff
03fa313149eefbd3
f43bf3f726e61405
d9ec11231aed0416
e615f527a9030315
f2070cf0172e29eb
f906264cee15eff5
1aec273cd72227ff
0516fdd2c82730ea
fada2a1a2725b20e
ca240b39254621fa
12d61cec2c130f02
faf7ebe4fbf3f5fd
e6da071cfbfd1005
dde1f3f4e4e8391e
08d31abc1bfbeeea
161af525ed092513
e8e219ea2f23e5a1
0e1bd92dcfe9b012
f40b20f407f607c7
e3ea23f8e6e7e4e7
18e21f041a09fbc1
1237cb1a12e41208
16f3fccd0df8eed3
0516fdd2c72630eb
fada2a1b2626b10d
ca230a39244621fb
13d61ced2c140f02
1313da34f5fde224
001c68e5e91e0207
0ad9e1f9dd1af319
fa04f0e63b23fd13
1629e508e9e40d2b
f2be1aad29e7c4bd
03fe0716fce117e9
14e309190dfe09d9
e000df03e5f22905
17c11a1304cd1df7
ee100716dfca030b
16c40a211119b9e3
e127f12a09fd40f6
15da0c0c0e10f9d1
0611e616e7010ad9
f1f5d21a36be1ebc
1314d933f5fde223
001c69e7e91d0207
0ad9e1f8dd19f319
fa04f0e63b24fd13
1533f2f2c208e940
20db27ddfff22cb6
d70416c905030311
06da2cd93aefbd01
c514e7e303dc1dec
eee839df26e617ec
d53b23fceadb1125
eee3e005072ade00
05d5dbf9140e17df
ebd9280b0d00fbd7
1239f736fceae809
101f45d702040102
ebfaf24ef0d32d03
e3d909f121ccda0f
0c06f601c5000940
fbfb05f62914e7e5
1433f2f2c207e83f
21dc27de00f22db7
d70417c905030311
07da2dd93bf0bd00
322413ffda29e528
f3d3f40d03221fee
e31201ffdeee2d2a
0dd810f5f2fac0f5
e0e80515c91ef217
001e4aba0ad12207
1d08d700ecec3a12
21da09d408100cad
1ce2f10adae1192c
2ec412d4ddf2f7c9
0e2fea2bc9d01cfa
030d041522fae72f
e91fc4fdf2daf6e2
0b0118ee2f220bd4
f02f0bf1f5ec18ea
04cb301f08d8d9ed
312513ffd928e427
f4d3f40d022220ef
e31201ffdeee2d2b
0ed810f5f2fac0f4
272be8110b162b29
060e02ddf31b0197
0c4abc1fbefb0df9
0105ff23d9d3f42d
ece6fb1fef040802
f91a05f9083cecfa
ee0be8edea182411
d609210c180c0ac6
cb34fa1be2311306
16ef10fb2de1ccca
02f8fb36ca0ff914
120a1e101b3306e4
d1220b1d00d2e51a
0dc0f9ea3704dcfe
1e35d50affe214dd
0db62b0b272021fb
262ce8110b172b2a
060e03ddf21b0297
0b4abc1ebefa0df9
0105fe23dad3f32d
03e3c601eaf20028
04e03106f401fd00
be49d805fd060e37
dd0cea052732fdf3
eb20d010e0d3132d
08c51bfd192ec613
1cff102cf6231eef
eade34f1f9fef5fe
260f15e4e206fa3e
e0ec25da17f0f2b3
db5d1c1de7e40b0b
07c011114007e11d
17feec212cff0129
161f03132ddaef0c
c316f71ddbeccd07
222c0ddb22e5f0f6
04e3c600eaf20028
05e03107f401fd00
bd48d805fd060d37
dc0cea052632fdf3
cc30da403101ff1b
06f10802360631f8
d21c0612e8200134
2dd9440a350613f1
230ec50f03ebfeee
01de1cff3607cc0b
d20e25effb170f00
c7dc09053df5fadc
e71f010601270e55
06e705dce52bfcfe
32fcfdd1fadd1b00
08edfed7171adcc3
150fccf0d0f31fef
de1bf6fd3c1a21f9
e6230c2ceefa31fc
12ff57d9fc02d8d1
cb30d93f3102ff1b
06f10802360731f9
d21b0612e71f0034
2dda440b350613f1
e308c1eafb041bf7
0dd439f10ae20cf0
f733ec3dd2d70c2a
0dfafeecdd2fe2d8
053cd0d6b5010f00
40caf9081322f0ce
050dc614dee34002
f502dbfa1b1f1413
120af00ad10bff1b
fe05fb1633f5f0f8
1512e0e7d534d51a
0ff3f0f2db1614cb
b342fe1af3ecfcf8
05f323edfafcdbee
1ab6092e011c22f8
ced025cd2003f0d0
e308c1e9fb041bf8
0dd439f20be20cf0
f633eb3cd3d70c2b
0dfafeecdd2fe3d7
0d2bf934051f25c9
1dd70c0719db07f6
efe6eaf3c8fbff2a
2c05fcc126fe00fa
d230f318d5051530
1efcc433fb03b8da
1101c4edddf2ff1c
f6f201d818f4adf8
3f2cfc16dfead528
01df0902e5160ae6
011e07e8d9f1130f
12f800f0fe0d111c
e831c7edfff1110f
02df2fb038f304ea
e015a7f503c2f92c
cb0f29f20c10f9e2
0c2bf834041f25ca
1ed70c071adc08f6
efe6eaf3c8fafe2a
2c06fdc126fe00fa
29fce7cae0e70bf2
fcad0e0541fe11dc
1b0dec3cf1ea28fd
e0ce30091f0fb703
c82a050205dfd82e
17f218d70aed25d5
0adfbc161826e43f
14d1f6d52e26f4f8
1a190308e935111f
23e70edfd8f8e1e0
fd06c928e1e92ee3
19fb0ced0a2a0a06
05140714b00ef70e
3bea0b032f11eaef
e1ebf5bf0b011af4
f0e40df50a0be5bb
29fce8cae0e70bf2
fead0e0641ff12dd
1b0eeb3cf1ea28fe
e0ce30091f10b702
fd2405fb0fe41139
e7ee2b0e0e11f910
4012fffad439ebff
31a802d725fce6f6
f533bf11c4071f29
20d82a02f6f81bef
0cfaf612d206ec2b
19ee2bf837f7cca5
0203090be3eb0001
090423da1608beea
faf907f9260715df
2124efe3182ef023
1e49db35ea19f211
f509200e2e370acf
f4f108e505cf1937
39cc1cecf7f80717
fc2406fb10e41039
e7ee2b0f0e11f910
4013fffad438ebff
32a803d726fce6f6
0252e3f8f6f20208
199a070c021b201b
10edff33af19fd2e
2d161dc312fbfcd2
e8d2fbeff5e90de9
141a14fb19fbe816
4219e4fded111436
fa0502fa1212e4fc
ce1dcad3efe5e206
ed0d1a16180004e9
ce26d028fae80901
01cd08e6effdeec7
fc360206efc81923
f0e8e6c5e9e7e7d5
e643d5d9b313281f
e91416ce2408ecf2
0152e3f8f6f20208
1a9a070c021b201c
10edfe33ae18fd2e
2d171ec313fbfcd2
ff052753c9f9eb18
17e836131729040a
f036f81d1ff4091a
f9e5f6dafc000600
1b2b0810e5cbf448
10ef25150ff9e4fe
dcf7a1eff032fd24
f7cdf2e92aef01fa
df0ceee0df07da13
2c182f09fc1ed6c6
0d1fd715dbf9f823
f4f737242a0eb406
0320ef2503c82f16
f8d604220ef6db26
f7022b25e22703d7
fffc21d81c0af8a4
ff052653c9f8eb18
18e936141629040a
ef36f71c1ff4081b
f9e5f6dafc000600
f01fe0ffd7eaf50b
cce50ed7141cf2db
dc450ee3d6bdf129
05c821d4fb07d70e
ae03e3e0eb0ae026
e5fd20cc080ee1d4
d9f7f616fdd3191a
09180e3221fbea25
c1251e22c0062206
0fd4fede1905dfb7
0c02d8f6f13020fc
fdd331d005f30910
041ec42afcd81df8
d4f71f2416fbfa00
2f0314150d0ad13f
1807131b23e2ffdc
f01fe0ffd7e9f50b
cce40fd8141cf3db
db450ee3d7bdf029
06c822d4fb07d60d
fed3c2fad305e822
e2e9ffdc1ff506f7
d923062fdac6ef32
0a1723de0c0e10e3
f703e3e4ea11062d
2302e50feeb7d1d1
0b74b50ce6cef902
dfcc1f2c08ddedd6
08f1eae8dff0f130
26dcd9dd30fefdfe
031dc8fce411122c
0df80dd6142af312
fb1a1216fbda3cef
22cd2fed1f3efa12
e814fa15ece8220d
effc0efae2d8de0c
ffd3c2fad304e722
e2e900dc1ff506f7
d823052fdbc5ee32
091724de0b0e10e3
f9df12f3de050b4a
10e6110b3aa2dbfa
1e15f70a07fb18ee
dbe835eb08f0edf2
f13df4d7efdc12d5
01d90200264619d8
e72bf951eee41718
f5162e1cfd14c2d8
e924e1d701f2ca09
0fd620e525f916f0
fc11051ee9eceb1c
2ce346f6022ce108
e9e30b25f0f02d07
01a52ffcf308f4bd
fff9fd0ab60bf90c
081505c910ea03e1
f9df12f3de04094a
11e6110b3ca3dbf9
1e15f70907fb18ef
dbe835ec08f0edf2
da08fe01f6fad818
caf937ff07f809e1
f708fcf1e0c925fa
ebcc2704fb220dec
fc2af600f0cd1117
d50702f63517eee8
f70ee5eaf40c0724
47ec2fe433eeecfa
de18c9d3d3dc1d3b
0aefc21bb3f5e835
dd0dfc24a5ff06fd
0ad600ea20f5dce7
3234d40fdd22f114
02ec06fafdde04d0
ee1ad82ff2e23030
24181ca306020fff
d908fe01f6fad818
caf8370007f809e1
f608fcf1e1c825fa
eccc2704fb220ded
0130bdf3e4e31526
f2ee241b3d18f91a
f140101fe6ec123f
26fc02f8171408e3
df2debca0906da29
0919ecf41d1bf2e1
ddeacdebb5df4d0b
eb1935f210d6eaec
0928002e07e3f3e6
28e0360f2823fc03
1ed3f215d10afcfb
1200fdf005f9fcfa
fe4fe1ecf1f60517
33e7dacde9fdfafa
1d35cb3a062ff458
e9e6ffdafffdd8f9
0130bef2e5e21426
f2ee241c3d19f81a
f03f0f20e6ec113f
26fd02f8161508e3
0218e1e7fdb306eb
ffe3ecff10110fb6
fa02f8daccebfa0a
e7e5fc1e29fbfd0c
c1e9d1fafc1c25f7
15ea08e0f521d6dd
f940b635d31a19dc
0f00fcdb38fddfce
10030416f0082301
f1de1e420ced0ef5
1933eb320518002a
18b20bf008fbe7b0
0901d72bcae9db28
1f041018de3317fb
d420e01902e6e215
fe1a12cd3bf2c3f5
0218e2e7feb307eb
ffe3ecff101110b6
fa02f9dacceafa0a
e7e4fb1e29fcfd0b
f218f8fde5d42218
181afbf2f1ee28ff
fd0defd0f7ec3e26
3cfb20442e0312f9
f914fb13edfeeb19
dae6f808e62cf6e7
3100e22a091ff605
2f063b03221efd1e
e9f9f63d15f717da
f8cf383125ff0dcf
e023030bdf001143
11ff09e222d7edc0
ff4ef030d6dd18f2
dad224c01a3ce3e4
eeffe22dd11828fa
04c40e0d1ef313c2
f218f8fde5d32118
181bfcf2f1ee28ff
fd0df0d0f8ec3d27
3cfc1f452e0312fa
f434f920dadd143e
0fe602040afcf7f2
f118c218ade4eb19
fffd0f021c1923f6
cf16f6ecf11923f7
f4f7e9d6cdc3ef09
e518e00801f80d06
052718f3d800fff4
1534f016e2062906
35fafdf63c11d715
ec14e80c0de02431
24f31735fb2d1adf
0708d2e5d101e724
c3caf3c95f1f10d1
0a19dafe10512b10
ffef2ee6214bfde7
f334f820dadd143f
0fe602040afcf8f2
f017c117ade3eb19
fffd0f021c1a23f6
2919e5d406fffcfb
03e0fd1b04ffc0dd
c206f6ca01fb32ef
fae91abb061dfcdb
e31c14faf6221efb
37d10edb3cd309f4
2538e1fcdd07d92c
18f64901eb0be604
29f3f30ca3cde104
f9e216eaf1110ed2
e9140c240402001a
39052d001f3a190b
19e1160aaaf4183d
ffe82de2351ce2c5
e020d21a08ec0801
fae40be3f3e9ede8
281ae6d306fffcfa
04e0fd1b04ffc1dc
c205f6ca01fb33f0
fae91bbb061efddb
fb05f9e9e2192a04
0ad5140f06f81fef
bc21e80d33f508f3
20cf1fe60405d216
fcf614130fe14651
e8fd25fd2646eaf5
2cf7ae24060707fd
01d11cfe2ce73ac1
25ebb80fe3d80a00
19d90df6f1e8f106
f61b1ff9cd02e322
ffe503e837f208ed
dcf9e5f6e3e7f353
0ddfe7f4ee08e306
f111f4d7dbfdff0c
0adb1bbb5d25e8df
fb04f9e9e1192a05
0bd5141007f81fef
bb20e80c33f508f3
21d01fe70305d215
2feef0f9e9fe4918
0df1e011010220e2
153bf2f9f2f6e81e
142c1eeb1909060e
f54bc60beefef7ea
00c6fe1728fb4505
0feedd10ce07f9e8
fce40b2b15f0e3f8
c90bd90df1273a3d
e0fc11c6f52b0bd4
e918e61cf6cd0227
faf2ec0a0b3fe0e9
aa2c0319e9fe3230
081508e510f0fb1a
ef04dd05d1f10c51
15b54fe0070ae7f4
2feef0f9e9fd4819
0df1e010010220e3
153cf2f9f2f6e81e
132d1eec1909050e
ba59daf6ebea22f2
35053509130013fe
0f0c011ee5100d1a
bdf406fff20402bd
d40ee5f800f5dd0d
cdd5060336d2f100
1717f71ff3e7e806
dce227db3c24c6f9
fe17140ddcf43f15
fcdf0905f42712f9
0928b5f4d60e310c
1916ecf80bfc0be0
b005c1340ef0d422
2c2423f626290ac5
0127e8fffd243a2b
12f9e0071929ff06
b958daf6ebe923f3
3505350a130113fe
0e0d011ee40f0c1b
bdf306fff20403bd
0c19e9faf3e1fc0a
f9fc28db0fdd04c4
ff10ec071d01000b
fcfe2afd0a41edc9
48fed51cdb0b174d
19e40bfc2412fd03
b71a26b4f8e4da1f
0ad40cda34fcf502
c13d0516ebf53c0f
181d2cd40f1cf9f7
e81ff50efb04e200
f4ac33b2160308f5
da1d1d09e4201b0e
fbe60c2420fdf5d3
feedd1e7f4b4fed0
f1111a101fdacee6
0c19e9faf4e1fc0a
f9fc28dc0fdd05c4
ff10ec071d01000b
fcfe2afe0941eec9
1adbf72920ff2d0d
39ea0a02201e10d9
de200cdff40325f6
e70cf2d9e9f9efbe
1009d827e4eb4359
e1c75d033111ef02
e308b81fee492716
f7d215d7191cdd14
f01e2fddf201f92f
08fd1b312b011221
de2612fcddc71120
13f238d1ff232315
f01edb0be209f81a
0fe2101315fcfce1
06f9e3f0f0f2d815
16d2f8df281b1ff5
1bdbf62820ff2d0d
39eb0a021f1e10d9
dd200ce0f40225f6
e70cf3d9e9f9f0be
f9d8f41f07cd031d
14f52a0b0312d9d9
2b1e0cedb60e2943
f6eb00c43b31ed01
d90b0416e1fbebef
26c61809f4f9f2d7
cdfbd53a02f50f37
0892d7ed0917f0f9
f604d514fcfef4f1
13d3251629f300f7
3926cf1debe70b14
e62524090ed71edc
0d10dbebe3080c20
3fb7220e17140eeb
f8d210baf90d0fe8
15f11cca0d1df4f2
f9d8f31f07cd031d
14f52a0b0312d9d9
2a1f0cedb50d2843
f6eb01c43a32ed00
11130705ed270c24
f9f918c6fe140910
f632faf9decc00d0
d20021da12fbfdce
10f4e8ffefcd2919
15cbebdaed0fe5b0
be12e23514ec3004
fdd201176c0b0325
e83bc8ec07ee150e
2b051a1927140fd0
d714eb23e6e6010f
05170705221949fd
ec1afbfbefdf1e2b
03ea22d111dbe0c9
07efd2d1f93df8ec
03d81b1812f7f5c3
11130705ec270b24
f9f919c6fe140910
f532faf9dfcc00d0
d2ff21db12fbfece
0346da1bd2e5053c
fee9efdd0efb0be9
f8f212ff20ee08fd
deeb34f1312e07d9
db3decd3f1f8f829
ef0d1b1226eff307
1d16d5e80e162c11
0eb325e00002e8e1
dee7e418dbce250f
1ff71428e6e216f1
f9200decd3d42a3b
34360bd91eeaecfc
f5fd0541d5160452
24212ff62f03fbfc
1744ed07e9ed0ee5
16c41af7f62b3328
0246da1ad2e5043c
fee9efdd0efb0ce9
f8f212ff20ef08fd
deea35f2302f07d9
bb22b92fe4e4e6f8
2af83f221917d8d1
f53bf4edecf13904
efc01007f30923f5
e70901d9e4fe1231
22ccfdce281fd3d0
fbf8bafe0027df30
e3df21d71eebe9ea
0d09e1f2eb01013f
eb1707f436e0fece
d5cff8200ee513f0
2bb6f3e32122f1ff
da2802f924ecd506
0f1905fd141eea05
1510dd1cd90cfeeb
b1f7ef071d1df6f1
bb21b92ee4e3e6f8
2af93e231817d9d0
f43bf4edecf13904
f0c01007f30923f5
bbeff71aea21f01c
01250be31b1025b1
fc1cf0f3fc2ef115
4b0a2acd0f1112e7
e6f90305e8f94021
0ac01523e02dfeda
141ff902e509da03
efe61908341ad6e2
02170520e32834f7
fde033d3132bff0e
0615c5f9dbcddf1b
efcb312a0d1d0ce4
0d1fef17fe270903
fcde032c0e29c9da
be33d533efc30807
e914e1061fead112
bbeef61ae921f01c
01250ce41b1126b2
fb1cf0f3fb2ef015
4b0b2bcd0f1113e7
d8ffd8fcd7db071a
0fe9fff2192733fb
2f14f8afe5e22805
09eaf4fc32032aec
ed1bcc44b5021120
02f7541e0b28c2cb
1820ed170811faf7
06d51c03faf7f9f2
0024e8fe02f0330d
ede12bfb3417f6c0
ecf619201a110905
09fee707db0d0bbe
caee1d12c6e52906
23cef1001fcae2f0
ea0cc33405ccecee
08ea43ec0fe022ed
d8ffd8fcd8da071a
0feafff2192833fb
2f15faafe6e22706
0aebf4fc32032aec
e5f0dc2adc1c19ee
f6e5f9caf52205df
bdc6d8c2fe20f435
15c4f3fa0103dae7
0a0bf73805e70813
4828110b2203f6e0
f9d7d812afe709f3
fc003f13e9130315
0e1be32d02112437
36b1faf71ffbf1db
0a21f805edeaec1f
00b5110734dae8d8
0936d4edd0f4e02e
f0e825f7d72ff2f5
fb12fde9e1d8f3fa
e4d1ffff2e28f407
e5f0db29dc1b1aef
f7e5facaf52206df
bec5d8c2fe20f335
16c4f4fa0103dae7
f03a921409033645
32f5fd074b0a1001
ed201724f3f9e827
fd1d07f8202efdbd
2444bffab00e1711
0be5ee1309e6ebe3
e612d11e190be7fe
f7010502280af3cb
d2effb17eed21201
fe10f6db100be01a
c614dfe608d602ef
ea08300d1209e923
0b36ef09e7020206
dde6062d064806f6
fbf0f80609160b34
27ba15ce13ea1dc6
ef3a911209033545
32f5fc074a0b1001
ed201624f3f9e726
fd1d07f81f2efebd
0eeae455f6ff0aee
0a041cf72e2e07f2
f049cffd20ea10e5
18dfe7ea0521f2c6
d538f1f7f92c1ef7
02da2728fa05d404
041cd1b700deee18
fbed0c1c1904fb18
051af824d0e81c53
191700f1fbe5f6d5
dffec81cf7040fe2
13d91d002d1d13e0
04f9e31bf0e1f611
11d61ced050ad9dc
ebf9e1ff9dedd10b
e9f7caf418e50b8e
0eeae355f6ff0aee
0a041cf72d2e07f3
ee48cffd20ea10e5
19e0e7ea0422f3c6
ed130131faf41b0d
eb111d0fddefcdfd
d02c021ad1ba0102
31e21bfc2ff81107
081eebca1e1c091d
f6fb2e0a59f2dec5
de15d918fffd021d
2b0425081711c4d4
2536c7e4f9f60626
0ef3470f0533eaf2
d201030a1703e814
d5c1f4ca0e09d617
ee0c03faf31afc1f
1fe6e9f7252d2acf
f923d521c1f9b825
df25fbe61f20fd13
ec130131faf41b0e
eb111d10ddefcdfc
d02b011ad2b90102
32e31bfd2ff81107
eb1df2e50dc7d4ed
141e0d2910f80aec
ea22f621cde1e739
02de041a3ed541d1
0904fb37f702e91b
05fd1ecdef3dcd18
1e33c2f2dbfd170f
dcd429e711def2cc
01ecf7d5ddec3c1a
fd1119c614f71108
db46f20ef7ec1321
18d62cdafde70e20
fbfa03f408c91b2d
1dd610dcfafc0dda
e6f5ecdbccfb4c0d
32e8130e2121dbde
ea1df2e50ec8d4ed
131e0d2a10f80aec
e922f521cee0e639
02de041a3fd641d2
0435f1e225ff1645
07ef02c51bd4efc7
edf41221dedeeaf8
e2ee10ed1e1d11f7
fa2402f1cbeae8fe
fdcae40304f7e3d0
ed2cd3eefdb05807
18375ce52116f4e5
d614e513e2f9eef6
2122110f2de1e4f2
ed0db63ff3f5f701
f3fb26fcf3f4dfd9
ed32eefae0eaef0d
f9cdf7fdfbee0bf8
f50bbfdc0d13da36
15eae10c3943ee05
0335f2e225ff1546
07ef03c51cd4f0c7
edf31221dfddeaf7
e2ee10ed1e1d11f7
e938d1e3efebed0e
29e80719fbfc13de
f203ee2ff5fa0e1a
2dce4cd40b33ee00
13e2b6f10fed3511
2df7f712150fddff
0856ec32e80b1301
292327e332e7f503
0b001de5eb23c317
160843092823e5eb
15d1022208e20010
1acf1ee70614f619
1f514ce2eefafd2e
e3ec05fe1033f4d5
f211d504b806fa28
0def0df90cf801ba
e838d2e2f0ebed0d
29e90719fbfc14de
f202ed2ef5fa0d1a
2dcf4cd50b34ee00
0a15f41cd7edf0fd
101c0efd12f5f3c1
d8c904e20f301cf9
f7d6ff1a2ef016cf
f03debe9e0e81907
e2221d2c031dfcc9
c122e0f4dafde029
1fae01f21de8f2ee
e106f040f4010415
e5db49ee3e1ffbdb
eafeecf4e6e630d3
eafa22c9f32a1c05
f7f0080225dcf703
12de23d12220ee16
122edbdb1f082051
29c70ed92a23fee2
0a15f31bd8ecf0fd
0f1c0efd13f5f4c1
d9c805e20e311cf9
f7d6ff1a2ff116cf
d3400849f7f3fae9
11e2160a071b0cf4
f728e302d4d0063d
4713140c06190019
0a21dd46d6ee1efd
11b5f705401014d4
0815fff811e818e4
f4ea2907e114dcb2
e10f020df5f00721
09ef20eefde351cd
0714fdf723f11224
f31a412211fa0d07
e203ebeaa70b2b38
ff0f5a042a15c4e3
1c0bfc11f9f4e10a
1502eaff26d7e9fe
d340074af7f2fae9
11e2160a061b0cf4
f728e301d5cf053d
4714140c061a0019
ed0acb08f5e9191e
21ff18e716fac4e8
fecec5fbe7111c03
f1ce2004fe000ece
d1b9e6ef0efb220d
2ad7f5003117f905
ca59f4f2d3ecdb2b
09fed9eb2704f600
fd170101cf12d713
0ff12da40732fbf9
193305ea2cf90d1f
d4e7fdfc2537d3eb
fdf8fa26f911ce24
13fb280d15f023f0
f926a7d6c3e21507
04bcfdf5e81bf6e2
ed09cb07f5e9191f
21ff19e716fbc5e7
fecec5fae7111c04
f1ce2004fe000fce
e4edd325d932fb02
150df02d08ebf8cd
e308eff40dae1ce5
0acbeafd4c07f2bd
e02bb51211ead810
35db18ca1ff419e3
de18e108d6ce0429
e9ff0fd90b2102f4
2a40ec17dbe628c7
01cd0f1bf437d9e1
25e60a02f7203016
1ff72cee181008e7
e8ecdb0cfeef1f01
2fed2b0dfecd15e0
1d3204e30509e428
fdfc0b0a372803d8
e4edd324d831fb02
150def2c08ebf9cd
e308eff40eae1de6
0bcbeafc4c08f3bd
f821d301d71ed610
08d3f4e9fb28d2f9
ceff142ced2afcf6
d1d90c2d0e1de3d7
0fcde20702d50c1a
16e137e7fc1b0cfe
110ef0e7f5f31a0e
06e9d6f411170db4
df38f80c1fe00725
0cd81cf0174121ab
281a0c17e01818e7
2cfe1afa2e1005d4
b8ffdaf7eef404f0
2f1d2be914d8ea10
fbfffaeddcdc2401
f5c86a1232ea14d4
f721d300d71dd610
08d3f4e8fb27d2f9
cefe142ced29fcf5
d2d80b2e0e1de3d6
e3fcf005d4d9dff5
2cfe28cf40f7cdf8
20f30f13dde60423
0a2422070031d208
f306122222f100ff
19c249e6f4fc2be6
29e8eef6e4e4cdf8
0c042b0b4f10f4a0
f92eedeaf411f302
1fc8e81f280704d1
f5f4fc0e04031b1e
daf413ddefe42305
d729f6fbf4f20348
29ad041b1604d802
e828cc26f7d022f8
04e3312004fbddca
e4fcf004d4d8dff5
2cfe29cf41f7cdf7
20f30e13dde60423
09252208ff31d208
13f6ee1cf3f30e05
0a0e1ee70b1c12c3
ca3a01efa51ce136
12b7f1f6e330e5ed
e139e21009b724f9
cf09169935f6ebe3
f2fce522f4d90f2b
15e607f515f01ed2
2413d313060a0823
1dcb04101ece0006
c707e1cbebe70d0a
1af8e2cffb1726f3
fd0ecfbdcc0a2506
e6f2260df22aee07
d903cceeee0ffc0f
0a0f1226151cfdf4
13f6ee1bf3f30e05
0a0e1ee70b1c13c3
c93901efa41be036
13b7f1f6e230e5ed
dd08c716efc90143
13062dd11e1af5de
e925f94ce7fa0013
10d505f80516ea20
b50ad9160cd3f94c
f5f5280013f3d5d0
1e16bce9e10804fb
05270ef9f323d7d1
e61811edfc03e50e
dafcfdff49efd5dc
e62826fc1ad30809
38df320628f6f8de
f225adc3f2e009ff
f9ffe20aebf80efa
171be6edcd05f2ca
ffe2efe42ced3be2
dd07c715f0c90043
13062ed11e1bf5dd
e924f84ce7f9ff13
10d605f80516e91f
351be306cfeefc34
1ce6042901011dd2
e7eedbd3dff22953
f6d4151034002d0a
041eeaef212ae60c
19ffddc21f17fc1a
0706c8f710defc27
f8e90b0f0b0017d6
f4e4d834e6e31a2c
37e6018c18f4ecfe
effaf2f604c41b13
13d7460317e5f4e3
dc2fd9e5f7eb12c4
ecff072d0f34dc00
e515091cdcec1f0b
2cda16e317fb12d5
351ce306d0eefb34
1ce6032901011ed2
e7eddcd3dff22854
f7d4151134012c0a
27fd30e3001d24f7
0cd4181c5a2618d3
f50c170ad61127f9
11001d27df15f5d0
f622d52122f9e225
28e828fe230c1bef
0222e70af3bd030c
fbe61df523311c06
e506dfacf526dbf9
4b1007f4e109f208
e708c6340de01d26
f9fa051643f8c6ef
022fdc3fef01ef11
32dd26e9022be8c3
f2f0ea29e219071e
dbda0df72e1cfad3
27fd30e3ff1d24f8
0cd5171d5a2818d4
f50c170bd61127fa
11011d27de14f6d0
f030c0efe2e4fa09
25220bf5170a1e0b
20ff3d390edae528
0fe3ff2dfe0603bd
0746f433f8fcf920
23faf3eef12cf1d5
0424d718e7eee012
202720fa4cead108
fb18f904d8fb0a04
2711201b2801f0c1
ecfc02ffdff4e5f0
02ef0b03e9f6eb08
c3058026dcea1628
dfe719f0081fecd6
ea4601ce0c1a24fb
eed61c16161efcee
ef2fc0eee2e4fa09
24230bf5170b1e0c
20003c3a0edae528
10e4ff2dfe0604bd
0b1abbe3b2f4ea03
feb5f414ed22ddee
d20ce2e40adadf30
1dc72eea1d17f2f0
f91dfc0ce3de090a
32ee22231bfcd5f2
ed15e42bfa08e61e
f6f80ee805083bbd
0d0bf9f4d0ff2714
020a3517c10a0bd1
dff6c64de41927f8
f7e611fc18f0bf02
d3c719ec280c2507
f1d8ee182d1a2cdd
d9050727d1d8dff7
ece821e5271ffcde
0b1abbe2b2f3ea02
ffb5f414ec21dded
d20be2e30adade2f
1dc72eea1d18f3f0
0813c9e7eada02fe
dff9340716fcebbe
0a10f914dae5ecde
33f9ea21140505fb
dce6f919e108d813
dffbf02222f415dc
aa13ec2cfbd4173e
f3cffbdcf1ecd7e2
eafbbed505ce1526
f2ef1af4ff18e0fa
1947e1280ff3ce38
22cdd3dd3d1d1ecd
cdfcd705f1e83f12
1bd548de091b10f8
ed06d0e6fb1f22ff
0403f81a31f5001d
0813c9e6ebda02fe
dff9340816fcecbe
0a10f914dbe4edde
33faea21140505fb
e10cf70d1a1bf029
31fcf3052e08f3ea
bbc504f1edfa410f
1b012ad3f62035e6
0b2af61bd9e2cb00
01d0240a271d02ff
eb2bec13eafa10f1
0fb1404207fdedd3
1300e809dad2e90a
f10d2df41708d6f2
270c44ea08e7fd05
170a41f5233ff0e7
e740d3e9db12f037
fc0b1027e60003be
f848f54201142805
100a1ee2250cf7ef
e10bf60d191bf028
31fdf3052e08f3ea
bcc404f1edfa4010
1b022bd4f52035e7
e717dfe4e7e8e728
ffce110dfa40efe2
0cf8f201def73027
f0a62ff90127f9c2
e51fab272635f4e3
0016190f0215f62b
fb2af503f71d213d
0fef11e72123d6fc
00fe1e2ae813d928
1900e01713ed15e5
d4f0f510b20d2630
1bd51cf3c81013e5
0a2b05f2ccc0f4f0
1dd5250aec1d1cef
ebe1d212cedefa23
13221a0b3efeef0b
e717dfe4e7e7e628
ffce110df940efe2
0df8f200def72f27
f2a62ffa0127fac2
b420d31a07fd0315
00012f0a2fe0f40d
f206ed22d5d2114d
10e71e035e2dec28
d74f080af6dd0d28
da00f2ec15bcf4ff
0a1dea0ad1dfc624
19b60905fa39f1b7
e0fdda04f0cd0bf4
f009fc26f92529eb
d30ad2dceb21f907
14080d260ef60cf7
d3290f10e6e70e39
f0f1250af007e8ed
2916ed0c15071ffa
0a2a31c9f50b07d4
b41fd31907fe0315
00012f0a2fe1f30d
f206ed22d6d1104d
10e81e035d2eec27
101bcc04ffba0cee
20f9fa1d0e0bf1d1
092dd121d608fe1f
2fe726bc130bfee6
eb10ede8c30802fe
14ce4a14d7deced2
e6fcb11001db2b0a
dbe501173b08fbe2
150d26e4f6e801fd
28f9c6fb30ed0dee
ebf8e12a02e80345
0cf30b2c18f02bf5
eede170d13242e06
fcfa21fe27380d1c
f013d51a03cae7fe
25c81cfb101a24a6
0f1bcc0300ba0dee
20f9f91d0e0bf2d1
082dd021d607fd1f
2fe827bc130bffe6
f125fdedb6c4271d
000f0d2ad625dadc
f3f6c8e5d0bf0b06
0eed4d0c041e0a10
cc211a23250a021c
0609ebee092928c8
eb25f9ecfef5e3de
10e9140506da20fc
f028dfe9f1cbf452
fcee34f21ff9f8e7
fceaf72ec5e80511
2dc21ae5120121eb
2c02e71cf9df2cf7
4eea2ffcf5cacecb
2a0ef7f3e21d0b20
0ef204e036f60aff
f125fdedb7c3271d
000f0c2bd625dadb
f3f6c9e4d1be0b06
0eee4d0e031e0a10
cd11f61326fd0b2c
fded2de3061702cc
2922d7f7f347e6e1
0505f4510d4012d7
e2fb010218ea191b
07df3b22304412cd
de08f311ddff3006
242411002b0e14f9
0b030d05ccd416fc
3ddb06191902f8fd
fa16e40ed20b192d
c4e8ff0c0111bbb8
fb11f008edf4e6f3
24c02cf2e3f13bf3
e81af316f904f122
1dfd44bd2c29f10e
cd10f61326fd0a2c
feed2ee4061703cc
2822d7f7f247e7e1
0505f3510c4013d8
e022e8f0e9f0df28
0dea05e73512dee2
1721c934ed022814
5fff0d0954f20001
35325317caef0d30
0c0c0c0ee6330715
23f30102e2ecf3ff
fce527e4f6080aeb
bd1ff0fde9ef0712
26e03d0fd32b0b08
03eed2d800f3272a
fa032c1611f3e6f5
cf18f9fdfe00f707
f5e852f12510cfeb
faf50f29e3f4e32d
24d91b20e1093ec2
e021e8f0e9efdf27
0deb05e73513dee2
1621c834ed022715
5f010d0954f30001
09e631e8e3e606f7
0eea24f32c1e00e8
f5e1e9ec00072d21
1e26f7ef1803eabc
03f9b8ec01e5e71f
16f62802f92231dd
f911d00a0eddc852
16c6070a0627d8f8
db17d81be2e845fe
07e1fdfa25201cc2
1d0e0721021ff604
0dfc1808f1002315
ddfad117b8cc2cf9
27cbf0080ad002df
2f53d3efe4e00917
43cd23f612dffd1d
09e631e9e4e607f7
0eea25f32b1f00e8
f5e1e9ec00072d21
1d26f7ef1803ebbc
c3fcf8f5f5ff1113
251a2df5050df4c9
fb1a0406d3d33e2e
55c707dafaf82600
0911bbf5fb0bed0f
0beb2afe1311ea0d
06f8e90410e8ec39
d3d704eb1adfe7f4
d220cff2ccf81420
09982e080816cfeb
fae4c1f4e1079e1a
04f3122c121e1ffc
0007e411160715ec
03dbdbdbfc50f80d
eae90de7e3d0f22e
f308f0ec37fbf0d3
c3fbf8f5f5ff1014
251a2df6050df5c9
fb1a0406d3d23d2f
56c908dbfaf82601
1e0fc717e51ee3f8
d3b509c317e102f1
e1eaedf4dcb80a03
f4feff0e3315f2e9
02e012e7e502e633
34e029d1f01bfbf4
fd18b2f5ff03f31e
59e216edee2141e0
101cf001ddcae417
19d42110d304ecd6
d5030a1300143403
07e4210b0d30dce9
1b0ae70402063cf3
24e82b2526f1f3d2
fcee0707f6ddf947
3af6f91d4a1e0d12
1e0fc616e41ee4f7
d5b409c317e203f1
e1eaedf4ddb70a03
f4feff0e3316f3e8
f70ae7000113e420
e7ee21d62e16f700
3406f9faf9e2f0fd
f3ef35e7063931d7
fc10e1e6f4f208ea
40ebfb1e061105c4
f60be6f5ed110503
f9e13f28c819bbec
ffe8a93bebcaf3ff
fbdaf617311618de
c822d501ddf2e605
28ed1fc5e625cc07
ece3f6cdeefc0a32
2dd5fddb24da07ef
f11f07fbb3170f37
3df9cf0c0019edcd
f70ae7000113e420
e7ee21d72e17f700
3407f9faf9e2f0fc
f3ee36e8063932d8
0af3cedd06e3fb13
ffee17fffb1dc7f7
f12bd6efe714f22f
0c0341f3ec113ff2
2ffdb205c9082037
09e014f944de0efc
fdfbd321ddea2604
14c4e80d003118d5
e10425dfe1f4eb16
07251500f2e112f8
d428daf9e7fae727
12c2f7d00c16d60f
ccf1cd24fdc900d2
17fedbe62ae4dfde
dd15f0db23bc0c4e
0ed9fb0d1f260fed
0af3cfdc06e3fb13
ffee17fffb1dc7f7
f02bd6efe713f22f
0c0341f4eb113ff3
d0fbf1ebd0a6f7e2
03e1420c3417f3fe
0df7ccfc25d10a3d
1806191119ed14f0
d54501ebf4d1f007
d6f619f405d405e2
f54cd8d6ac1efe30
1cf4d10205fef6de
ee1aef13eaf20600
e81f111be80300fa
c716dcf437ffe80d
f3d022aa2f12f2bf
d31bdc3ef8fc2d15
0ff624032a2401d6
f1e410e6dbf8f4fc
0d0802e9e820fbe7
d0fbf2ebd2a5f8e1
04e1420d3318f3fe
0df7cdfb25d2093d
180618121aed14f0
f918e613e6e1d608
0de80c31e9423f04
ef34101ccfe00d1f
3bdc1ee8fc0300db
f8ccf60616fa2d13
f429ddf1290c051a
382ce4ddd72a072b
0beb14f4fed80dec
fe07e7dbeadb1e16
5b10140409ed0ff9
ec04e4fffffcf70d
19e42d0d393b10d5
fd2ea61500033e24
f10314dd2f0909d1
fe2de40df502df02
38e90518f74ec5da
f918e513e6e1d607
0de80b32e8423f05
ee34101ccfe00c1f
3bdd1ee8fc0301db
150fd5f3dedafef7
cac9efd509f001d3
e217d00af0dc1010
32f92dd9241c17df
05dedbeffad8e9f1
03cc20fddb1eee32
04f3f90decf5d03c
00f606e61b4a1604
1928bfd9bbdd1030
1dee17e908ceecd8
bf17f0fd110f1b17
17efd730200bfefe
ab180712f425061a
090e1f0ee30402cd
d5f8e6e2ddc74045
03e6130318f12902
1410d5f3dfd9fef7
cbc8f0d509f001d3
e116d009f1dc1010
32fa2dda231c17df
2d27e02efdee1f39
e3d5530c2705fae3
e82afa28e9f9f328
09c700080e020a02
c018f10201270632
132232fd1217edea
fef6d7fa0bcef709
600f28d90d250fcf
222f1913cc0dff2d
25db1bffe913e1eb
e0012bdaa0dcfdf6
1f0eeb1df7262be0
0af2e5d722d816db
16f129e3051adaf9
ef29fdf4d422db14
ff153a190c1310ff
2d28e02efdee1e3a
e3d5530d2706fbe3
e72afa28e9f9f327
0ac7ff080e020a02
f9f9ceffd3def934
061cef0303d8ecd2
05011df6e3efeb21
230823de140822e1
0101ebfcb9fc16f7
19c541010cfb25ee
e4b5ee1f12fc0bf7
1be5dbd22c13ffcb
fd09ef02debde841
08f93d09df1d16ec
0a260dd2feefe80c
30bc4902fe22c2f3
d42afdffe73105ea
2b023416f705f2e5
0e660beb10e220fa
fafb2ff4203cfaf4
f9f8cefed3def934
051cef0303d8edd2
05021df6e4eeea20
230924df130922e1
dae8e0e40fe7021a
18041cff2900ff21
0a11da21f8bcea15
fc09f010101819d1
14e3d041103fea04
0ac914d40d09edf9
ee1ad8cea5bb0210
ebec0eedf81434c6
e202e5f6dad70fff
270108caf6dde0ec
f624d611f5010922
2ad1f8df0b22ce27
e602f5d9e40f0933
0bbaf92c00f31cc1
de23d8c913d00e44
0b071118301c0708
dae7e0e40fe7021a
18051c002900fe21
0a11da20f9bcea15
fc08f01010181ad1
d7f3151301e00fe9
15dae7f135b126ab
e81beffbd30adc25
090af1ec1817e6ed
e906ccc21bd8e217
ecff1ff411fb0828
080be5d7dec510f4
231b26e5092cfc09
f700b2dafe1bf325
14dd33f11030e3df
0230d1fbf1dd0825
0f00cc15130f23e5
c656eb040ffde432
27e815def60dd6e0
10040210b8cb0f1b
f8fc43f7eefbe3f3
d8f2151302e00fe9
16dae8f036b127ac
e71beffbd309db24
080af1ec1817e6ed
d408a2f5e4ef34ff
0efe1004d9040ad0
f1f5efee0af1d63b
00e32c1bfe0009c6
e10bf9efb53ff117
20db18f23c38dacc
0e2925fa0ce017dd
1ad641ce180fddf0
23f6d514c6e3fbf2
10f50f1638110919
fd0000f4ef1f0d1d
2fd5e907ed1b3cfa
19f6d70010d71f16
52cc0dc60b26fcdd
0b1706f50fe4cd22
0f23170d111000e3
d408a2f4e4ef3400
0efe1004d9030ad0
f1f5efee0af1d53b
01e32b1cfe000ac6
281ed8170e1f0004
fcd7fb06f90de2f6
18e8d504d70c0503
041c18cdf01a31eb
c80201c5e9fed966
08e1220802011cf3
082fc326e91e1d1e
10c81ee50a2de3ea
f0ebac02d8d80133
15f9ef1afcfb07b4
e91edffde3bdfdf8
3e02d7371c04d8f2
ed221911e6e1cd28
17f110f3fb0f1f0d
e319d218f3ce3dfd
2a0d0e32291cfb1c
281ed8160d1f0004
fdd7fa05f90ce2f6
18e9d504d60c0503
031c18ceef1a31ec
07fdb819d703f72b
fdf725fd140bebdb
bd3b09ee06e8f927
e62321130ef70ed0
dc1a071af2073917
eef6080c2d30fb0c
ea36e3f9d4cc1800
eb03cc0f1936f802
db40c340cedbe62c
e91655fe19e63bbf
f61603f016f405f6
01e13afc1624f71d
e9d6e4f5f2f4e207
3affe4eade0cfc0b
cf2afdc41efee51d
27f114fc04f4e4bf
07fdb818d702f72b
fef725fe140cebdb
bc3a09ee07e8f827
e62220140ef70fd0
e0cbbb0b02ea0e1d
f0f6fdf80420fcf7
d639ef2fdcf3e927
10edf71c1cd60cae
db2cdabcf102f2e2
0ff1f5ff33fc1dc1
f729a90a01e71bed
ff0523f20415f60a
1d20f2cad942e22c
12b506eb02171bce
defa1a0f00c31614
f3e901ef2421fa20
f60308e92ed6010e
3e1e11f00e0c11f0
cbf0ac00ebe00414
e8f01700192bd1d6
e0cbbb0a02ea0d1d
f0f6fdf80421fcf7
d539ee2fdcf2e927
10edf61c1dd70dae
fd2921f81ce2e323
eefeea0419edfcf2
d7f3f00b0ff4d634
1ce71f054120350b
070ab9061112f9fe
f0e238050d0108ce
c00fe9fbec15d25d
fcf9dbd60d26d9e3
eafffd0bd3031efb
39313d250617ebd6
2e2fe0f5e8e70c05
15dc15115229f8de
0b32f7f80df80be4
daf43e071d2ddff9
bc0e15060cdd0c17
56043ef2f3140002
fc2921f91ce3e222
eefeea0419eefcf2
d7f2f00b0ff4d534
1ce71f054121350b
db18dde9f4c90f2a
48e20b20f50bf7f8
2a07f723f605e4fb
38d4fa3b1618e724
d31becfee122fe29
22c6fcfaf53122ed
f9f5f7fecd01f149
3d042de11a3ce11a
e4f2eefef0dd00ff
f8d22816243819ca
f548cc01d7fce3fd
151a091204d7cbc7
efe5b202f109f039
f30e0aeede0fdabe
21f1ff1efaee0c0c
d5e408ef090e3517
db18dde9f5c90e2a
48e30a20f50bf7f8
2a07f723f605e4fb
38d5f93b1619e624
100c0e28fffe1539
740e14eb2b1318dd
d5d7cffdecddfc4b
16d61c130ceffdc7
42d30a1eedfb26f0
e9de2211fb1cf7e0
0833d614dbeff418
2c2125f50ef015f5
f347ffaf13dae90c
31dd050810f8d60a
d12dcb07dfcf01fa
06ed15160902f4f7
e91cf0defb08dfdf
ff091fd4e8ff24e1
1204ea03f29e092e
17ebff0d2d0804f6
100c0e28fffe143a
731015eb2b1319de
d6d6cffdecddfb4b
17d61b140ceffec7
ce55d000ffdc0724
20e63f47f82a20ec
1b0c12190cec041a
d3e317fa1ef4e3ee
f723d30b0de31e01
ee2626fa1c0c29dd
e1f800d604e5e90f
ecdaf6fa26310b06
ebe0c3290a23e815
1bea04fff7e8040e
e01ffacee1fafa12
40fe0de44909e1c7
072ffc1804360e1f
0f03fbcb162415e0
e3f7b6eef2da331f
3d12f62c2a4b1df5
cd54d00000dc0624
21e73e48f82921ed
1b0c12190cec041a
d3e317fb1ef5e3ed
0df0d028d8f4e81c
0afc08d4251bf8ee
f022faf1eb1f3c61
1bf9f634240508f5
f00eebf6fd31f207
161015233837f7db
fc32b7eaf4dfe120
1ed52adf12260aff
ce15ea0a4ac01801
2afa0f02ed0fffe9
12e5d0e501e1fafb
0fb6fae1030c20ef
e91733e6e71fed31
19202df40a77fffc
03060cf3d910fe18
0ae63ff90ae3f10b
0df1cf27d8f4e71c
0afc08d4251bf8ee
f022faf1eb1f3b62
1bfaf534240608f5
dd06dc1ffcef1402
2be30bb31a3525d8
1325f4db1c050a01
16f434e4ebf51316
0701e6fc0c080853
e6d612022b04dab3
eb29e5ffc7dfec3a
100bd50b0de42ed0
da29bceffbd51ad4
03eeff12ee43e0ec
f810dfe9d2c5d419
02fb2ffa33171dd9
cd08fbc7f0ef1a17
0b0107f0e9ffeef8
cdc8efe7ba0e0b1d
08e712fbf2081537
dc05dc1ffdef1403
2be30cb3193626d9
1225f4db1c060a01
16f435e5ebf51316
092903edb2abeb54
290eee191fdd0706
170fe7dcebe6190e
410012fc22f905e0
0cdcf3f621f3ef19
0ce23ceef93f02d1
e30dd9e7dccbf516
13da39f6cafcf6cb
eb11eef920be02f0
0d033b221808e709
15ee1815ea2b040e
29d40bcf0e0f12b9
b808fc320e0d000e
38051e1f3101dcfd
2d19e308e005d0fd
00c710060f22060b
082904edb3aaea54
290eee191fde0706
170fe7dcebe6190e
410112fd22fa05e0
