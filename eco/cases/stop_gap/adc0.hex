2ac737e6e51314c8
f5ff010de1df0316
230b18e5dcf312d8
080c0309e6003213
c8d8fef0391821ea
f5041f1fe2270a05
0ff0264622f405df
bcf6d5d3eb201c09
2cc91f250c191bd0
b11afa2f0c0b0b11
ecd8efd93dffdcf7
1f0de9f4c9cb2d1e
38f42bfd0af808f3
2d21db411e02e6f2
04f728162a4dd818
e3f70a1ae2ecde07
04d9fcf510fd0904
e9050412acdbea13
3a1714f11de2f8b6
0c08cb0729052b03
1af6181f1430c5d6
d9fde91c0fc51e04
13f5112e44e8f2fd
0517c5e02318f82c
0b01feedfcd91146
0e01082a0d09fa2c
e6023af71ff3f5d4
d06ceae5d9df2f05
070c0e24270e30e3
311f451f09c8f62a
fde327c80ceaed0a
f0f7f423ece3f006
06daedee0608f710
e8fcde0fbad7fb02
3308170215cef4ac
0331ff180ce809fb
cf0addd926d8d7d8
454fcf1de612f510
11103aef24ececc4
b231b0cc18f61c28
32e6e1f231fdeed4
cb19f02005c5e217
ffd5fcd0e7ea0723
d9f5c322da08f40d
12eeeefd0a2bf903
2333d4eddde1e3fc
fdf937ee110efdd9
fc042525eed4180b
e3041a1a3df9c800
f1fcf4eae603f323
0ff8e8ca03f503dc
f83909ff0de91d04
dffce2ee29d4dcd2
4a3ade3ae3160114
240c39f717ebdbd3
dd20de01d902f637
04c61bd43307ded8
050ac8d7c9ee6d02
1ce514e00c0c030c
3a25e3efe4f50814
211d03080221ff15
2769d83611fe3205
28d2f1f1002a0fc7
201be30114fd0b55
04fae7e539bdfa08
c10ff5fe05e61f31
273205f60c3bcee4
0e211ee7f9bcead8
0de224cb11deeaf4
f306f1f0f226e31e
12e42d2b2cee1927
d622ca08dc0cfd36
fce510d337eddfd9
fc10d8f8be025101
1af718e20b0810ee
fa0ede03d4ed3e04
d5cb0ddcf9ff09f4
07f1dff7fede3006
e4c90bcf1dd438d7
ef2be823fa121f2d
fcfa27f13c3003df
12f2d928f7d8f2f7
e5e6d1e40afeb917
21210221e9cdf208
26d7153701e01ae1
e80bc006ec300f0c
0dc70bbdee07010b
0a06edf7c112f854
35f7d1331cf8f6e6
a02dd111e9f40645
1cfe0a003707c0f3
070ce5ffd6f33515
c5d405d8fbfc13ff
05f1ce0310bc0ff3
d9cef3cb07da15e3
0ae2e821ef08c90f
05dfd22d3403eddd
f716050ed7e95f1e
04c6fde115dde6f9
e64edd50d9fc0508
39001eff31fb0aff
1d0de634e6ddf71b
f1b829d8f9e5ee0f
f116efed36012c1d
c40008e0112b00f0
ee1efdfbf6d7f713
edfe2703f5ea1601
07ffe722cb1b1c03
1748f3f928dde90a
b723d62ef0ec1440
ebd90b260114f7ea
1ecf071a09f5d51b
f9d0c72f4010c9d1
ed061904e7f5451c
0ace0df625ccdfe0
e1072017ead2021b
17ee33d62acfe5e1
18fdd3309b0c1e22
19a403f5332d0cc1
1a33f301f1093423
d4f51e04ecfb3503
13d9c22cf2fd1c15
03cae7d2dd07cfe9
3c06f613de10d60d
1fcd1fed1607d90f
edecd01aeac51015
0cda1a092610db07
0003ff4be90afbed
331221091ce929fb
0b1accd223044ee8
20e8022d3bfa0f01
de022212e9c92014
2cf927e72bcceecf
1cf5ca2fad031f2e
12c414e93931ecd4
ff39db2219031d05
de03e7f80ddbc251
0416ba0cf00d0213
d7fcd3e24cf2edc3
002bf026dff5e714
d2d7082a121addd3
18170202b0d0fd06
1889cd00351616c7
f2f4e31a1ff51eec
e6fe0bfff6eff8d2
0353b92cc7f61a07
f11bf0dc2accfaf2
da01f208e11203be
3ed41afb1913c2f0
d226c0f91bf6d23d
17fe0802270109f1
ec49d42620041b05
f505e3f616e9e04e
0f0aba14011a0a08
e4fcf1eb3712fcc3
0001ee14d6f61b18
06111e120ff732e5
14f700280324ec04
fefc16defd00f6cc
cffffd3dc1d1c631
00b81ae222f0c720
2226fe1f0c1d0fed
05f1f2cc2401c70a
0404ecd9a7e01139
e10de9f015f0ec1d
f7fefdf918fa1b20
07e007141fe4f51a
f015f5f71bea0aed
09ed2afd21bcc6c2
eb0a1512fcd61b1d
e3a644f11917b8bd
0123f52fbeef3127
071c21f703f92ede
24fc0a24042a01f8
fdf3ffddeb0102c4
ea2dfcf2210815e9
d4ec151bf732f8d8
1212d3f9f4f5ccc2
280837dd32abc711
e033eb17e3152b27
caee0fe042ec12d6
fe21f209f9206710
04e20fe4ce0211ab
2f31cb18e20af7d8
f5f2f2e22cdb09e5
f612b3f7d8ff2c09
dcef26c41910e3e1
06ece125e1cb0f1e
f2ccfce6140204f4
f0fd310afae02122
3001f2292006feec
ec11040626f50fe5
cdfd1709082af5cf
fc0efdfef7efcdd4
220231d13bc2d405
091b081ae4f2f312
0020fb1333f10003
0e2ef01215cefaf8
ac0a14db2ad2ebfe
01df0c1fa70203f6
11c9fcf00ce9c4c6
e366d1052607e126
32b114e709efe12f
e123110cd4fa324e
ecaefee72af013d9
f6f7fc06ded5240d
f0202305fdd50e17
f3eb0af01ad62419
d8c5fcdd14e2c3f1
03e7e9f0f2f01115
11ef66d73f22f8de
10150723eaf7f80a
dc1de70745ece5ec
2223ed2917cc0602
bcfe12f029e4f30a
faf1e825f00dfe23
f5cc6ccccfddfdf8
fc0beef2e3ce0037
f0ece1ef1822efd7
210a01f3de29fd34
fbceffbd19151626
fc2b110a01feefee
b7290bf3302d06f3
db2a0224c7d50206
e7de1cef0d09e000
ee0af4ffe95df136
f6080bf4fb1096f4
100fcd06c7da4b0f
18da0afe1ae4e708
1332e50abf1b3011
17e1f0d019ff1310
f2f3f02ae8f61721
d7d562c9e2d1fef4
f41ef501d0d7fd3c
d8ecf902ff10fdef
1af1d906aa340b1d
08d1321023030006
0051f5e0d211f419
ca080bd1c8dbb5d9
0632fb3be01af621
f5f81ce311ea00dc
1aff152cf5eced30
4ff416ce1f4a0206
1b4acdfbf1f800d9
d4c8e0340e1221ed
f0feea00f2233016
08fb0dc1f40fc0fd
d60d1af4e81c0c01
cece0dd20b27c508
e3e0d9ece90b2517
f5e0f7cd41d9d8f4
18efe22bc91c14f4
03ce340a30ecfc06
fd480bf3df121213
ddfd0ee0c8ccd4f4
120ef71c0619df1b
09f4e5d508ff18c7
2532fffdd0f6e7df
ffd81db31df1ddf8
0f1bdd1c2003081a
d2ebebca0f03d4fb
3ef5f9f1b40102cc
44a10e230a1f08fe
23f22606dfe82501
ceec15fb1fbefbb1
0d11041abdf8250b
07d70f05e603b5ff
d10fd31b063135b4
fbf2e9e51540fcf8
d102d8340b21232e
07cef0171f05f4d9
071ced090e13ef12
1fefd3d50af214d1
2423f8faf9fc02e2
f6dd1dbe2400ecf1
f74ff01fe8011926
0fce1dc9f1de0b0e
f2f700f503124508
fdbbf8efc2162c19
f52f0ef3fe142708
fd0f25db1a2e1a34
1319d8521319f92a
0ce619fa11f8c8f5
1b0114ead1230b18
f80b47de2907eef9
fd15ee13ea172712
ebfe01e51607100a
2521eff80dec060c
d1f0b6b933dfc5ee
1702fb1d8f0c3032
d0effa0ff1e0e8df
0c52f51600f22625
1ddc2cd6f3e014f9
0df8f809f61a3c07
e9d8fbf5e22d332e
fdf8ddfaf30a29b3
f8fff1eb15f7e6dd
161ee72ee239ff0f
210306e8210bfcff
0c0ad2f0112b2223
01190e05f8f4e0e8
200ee348e93a0606
29021cece708dee3
07402c42f43dd90e
d7c9e81ffcf010ec
1729e3efdb0ffdef
4af516ee361a9dd1
2b04ec0db9e95726
cefc19f7171b1df2
d6fc0014fee55011
d6c61af526321600
ea04ef02e9ff10bb
dd1407ea3103e1e9
1124f230e349fbfd
25f4fcef1e16f103
2712022bc2f23125
fc0a13e20fcae3d7
fd030009caeb27f7
e0d80f04e4f410fe
0d1fde17f5133ee3
f020eedb1812271a
150add12d213351e
de161be3f31de8c5
25e4dcccf90c49d6
19db25f44ed4f703
26101431b6f71938
19e2190f0d37f405
cf18022e421a33df
ee01f4d929e20106
e8463e273c19d6f3
f4aecfdc14e81002
1afdf519bff22a2a
fbe917c91bb3e5c5
f003ff2ac2012df6
d4d00ff6e20715e6
2ccf0e02e2021e22
08e1eb0efcf310ce
e126faf5df5b0a14
dee522fd2ee6cb0c
3442ce06dfee250f
f4092af418ebd62f
14401831010827ee
ecdb30ec162ed022
05161234ddf4df54
f7de351af7ffba16
23daf80ecee31808
fde1de0b01ed10fb
fb292504e20e0f42
28f208cef4df00c9
061d0e7af4fe13d8
23dd31f02dcbfb0c
19dffe25f5152203
01f30619eaf701c3
e01b1502eb590c12
dad311fb24e6cd04
fa0e17f3f3c70012
e1cd0efa093bfedf
fc410414f402052d
04ea05fd2d36f9f4
f51405f3e4531707
14c338b50e0e0219
13e4e100e435dfe0
e0de06fd29e1e9f5
e73017052b245634
f2ddeec6ecc6f7e3
3301c809e61c00d9
cffc0fdf11fbccf2
30f8eb37eb151314
30e2e5ba15c7cef6
1ef9cadad11d3609
dc0911ae11fedaf3
041109efe2e1111c
e9d7160f0536f60a
f72c2024f502f920
eb000afd381cff09
15eb091adbda3bfb
daef21de33f2ebc3
1310f609fd080d18
c8cdfee8d8f1fee7
050af84ae31d3809
eae018ccfdf60c11
2aea1bd8030d0ef7
ebdd00f30013f11b
eceb0f3405e8f6d0
fb1f2fc439f9f623
c229fe1429123dd9
d7040be453ddd303
374616fdf94724f2
15192f042e0018eb
e90a080bf727f42c
ecc40d042701e1e3
32f8041ce2e735ff
03fa0ed222ece1c5
1e1e140507fa111d
cdc018f8c8d312ca
31fe03e11415ffad
e9f70bce272e0c09
091f133eef17253b
210adcc902e6e3f7
3c030e15ff151d0b
e5e6e1111302c4ed
1a3efef6ee073e04
baff26c721e11f1a
230e1a3d01f1f0df
dbfc1efb1e07860a
fafd28e5072908fb
e0ec08d234c6d821
d737e12dd721e13d
24e023ec072ce700
df2afdfae80f0b16
2bfa17e938f4f8f1
41f2fdd42a1c13bc
e0f5f0d732270417
13091d4ff11f2323
1e06f4c3fff2f80c
0843fa18f1fb30f8
e007faed1df00608
d9f13e3709ed0505
d618f0f30904cdf0
feded9eec73dd0fb
b8f715cd27cbde1c
f12c0f42e1f7ef0d
ddf90ddae1cedc16
ebf1dae200011047
e9ff01e21812ecf0
3b14f823f103f53b
eec4123c05ffc7e3
082cfe3ae8fb0f0c
36e507da2df7eb1e
f01b29e6ac0d46ee
d4b72dcbd9d3d41b
fd35fb1ff41f3711
f92901f40600ee17
e2e8442d27f906f7
e11aee15050bc407
ee1bf333f1160510
0500e72d3e0bb4e0
edfa0224123c3e00
cfd3fe1a55d21f01
2623f328bdd12e0e
e4020df7f6e4ece8
f9f012fee924fcf8
06d3d904f312c9ee
f102d402e93903ee
edf62c08e0060ee2
fe3cf2f7e4151d41
f3e2bce4c3f7e3f7
1410024ee4fc0ece
ca1318deffceec11
0904da38fe1536e2
e0e9f5ee3ce30b3b
e916e724f9080e11
0b01df0b2b0bd1e4
f9f90626e72f3a02
d0c60c1047d51c0a
0800040dc80b10dc
ed0bdafe15cccafa
1e0bd8530e0533af
f1ff3ef635fc1413
571b0519c416eef8
2109fa0e21f2f636
33303410fd072afe
eecb01e6ecdc02e7
f7f31630c1e91a4a
d6f7f2f625ec0f07
fb04f0b6f5f02e1e
0c050bcedfbaea0a
0228f20fcff326ec
04b8e8d9dcfbd3ed
3a1b252f360f3437
edfd2506ede2f701
03fef611cf0010eb
0a22e0e923bfceec
1815d05101ff36c6
ebfb49ef35ed1816
09392f0b001d1d1e
d0cc11f7f905d702
18f40130de21d9f9
b028e4eef9f5d71c
1cfd2f1c08f41f18
1e14e2d6fbf0f029
f407f051f61b1604
e9f91cf4f6d0f5ef
fd211809b6fd1911
edeb1b120612ca43
d32ff134e2f3f700
dce81e041f1212c5
0d09bc090f3646e9
d7c60bf00193f0ef
05ce0ffa0604f4fd
fb05f3d33600bf32
15503406f9220316
c8d4f1d8fb0ed7f7
16e9ee24f934d6fc
c823e6e01004c01a
211fca01fafb16f8
a8e8df060cfdf540
ecf3031607131f2f
f0022ef2ebb9feed
1f09ebe6d6e10305
ecf0f2e4091526d9
cc060df7f0f01c18
0400e402f2cae315
090ce022290828ef
ecea05b20c0bd604
f2e40d1cfbf81adb
b7cbfbfe45d5d7c9
17091c4beb4c48fc
fadad82008d41fea
f4fb121ebf291901
ace9eef0f8f4e222
141bcafdf2f419fa
bff9040d10f0fa39
fb080918fc012130
ef0a0ff5efcd0dd9
ed21182cfce5def9
bc0130e621e509df
3b210cfde104fd09
de07f7ef1ec9e0f2
17ee122c1f13184a
e9d50803faadf426
1819fd27d22beb0b
db0c4c35fef3d6f9
ec2bed16f20725fc
d418ad030809182d
18fae51ed7f21fce
f3d314d900df9df4
1036044bc31044d6
e4e3d608cafe0017
f83a0f2bfd1f27f1
3636fc120b0cddfc
fc2a2714efd3ccfc
d8f432e623cc00ed
430e1019ef050514
fbf6fa030ce4dc03
080305fbf5c8edf1
2ecf1fc632f8d2f9
29f8ff09111819fa
fac4120aecbce618
1750dfe4e8e72f1a
d8dfd5f4efc5ebec
3ce535e7e4d617e5
bcfd22cf10f9c01f
210c2e24002bfe11
f7fa0af2f0fbfa1c
e7f15919240afb0f
ffef03e4001311fb
060be2efd83b43f8
d8070cb4ffe4c005
ddf5202ed3473bfc
d20bfef72ac52bec
140beff0e9d6eaee
2bc01dd602f4d705
15fb0c0402f62207
e3be1228eabddc19
f213f922fdfa1def
140add100d1bb51a
1af61b0acb3530d7
d8f1fee93d05271b
24eb0bf7ed0d0508
c9d5fdcddbb0c3e7
bc0ffe0bf813e011
e4e3cfdc37ca0119
1cfa0be4081f34ea
e8ffb22a37fbebd2
13f7fc45f7213be7
d5ee0f012bc0d40c
0e151d1602daf913
e6daecfc1302eb1c
0cf3e45f323a0dfd
fccf1bc8bdf4cd18
f500e40efffe20f1
26d8e8102422bb1b
0a0113fdd91426df
dffbf9d716f82516
fa14d204fa205aec
e6edf8e6eaf70d0b
e909021ce3f231e4
01e618d706e2eeff
f004231eea65fbe6
061908ee33edfe33
0932260d12130e17
d3cfd0d219fed5bc
0e08e02726e623e2
eadbe50ced25f23c
1701120ff1ff1afe
c945d8d7000bffee
ef19f116ed0f2258
d7ebed20edf50c4d
6502091ac40b08fe
00efe30af5c4f556
0610d40b01253fec
dcdeede5faf1f907
f70c001be6e324ed
fbe124c01cdff4f5
1e1fd1f9ec4313f4
0ee8e6df03edf827
05d02af9e215201b
06d719d939d7d131
05fd0016081f08f0
fcf6eb113de4f504
3deb0b1c0518f720
bdcc0ffff4e417ff
1ff1e23b162cfafc
1c15f9ccda19b807
ecdefe26111f1809
8db3c4e2f6ffda1d
2ae711060ed327fc
e7d508fe11e3c6db
e05416e7ce110e0e
e40fbbdee9e01730
1219c8f6da341ef9
fce800edffdfeb1d
21d513f5db033417
1ede26e539cbd132
12f4fe5204290eff
12d6f7fe1cf23422
1ef4092c0325ff0c
e9f40b33fcfe21f8
0dcf0237f4301af6
073ef50d22eee31b
ee2e0c1d07f81ec8
f53706f31ee5eb0c
1331f638e1c82e05
1dffcfe5f6bebcf3
2cf50e21660c10db
b29df3165aeb09fa
4d403af9d2221c06
13d0f1eef0de07ce
f9f6fb0b132409e4
e8fde4ec08dfc519
1bea1d4afe2e1709
0ed4ef0317e53317
23e90129012419fe
e2f70c22f1fa09fa
ffed100723fc2606
03ea4325a805cf18
e82d1557f64b1d1a
e9f70df91704fa34
f8f31a07deeafaff
ec0fcf1b18ede647
48121fe8ed05e923
f8fd1bf025cbd510
28e1f1e7f62f09f8
d5e3dbe5e5e4f411
05330afe0536f300
c7efb6a317e9d10b
1810171cd20d203c
de012ada04f4ff0b
160ef9353feb10e7
e5e8d30d35e0c142
fde8080b2004130c
00ef3316aefcdcfd
061d104bec482c2a
ddfff80722000729
1428131ab1f74a0f
060800e904c11816
41284efede2fd00f
d3060d0ce1f9fa09
20e915f3fdf704ed
0be4ecdf0eb5f9e3
0d0e05ecf63826f4
fff6c00c1d02f60c
2f4d184bdf064feb
f00a3900edee1710
11fec0030cf822eb
2007e9b9fe1ef71c
0af4254718001516
e91cfdd5d1e4d709
12ee3e36075020f4
e3e32cfaf5f5e001
312629fcb4fe4a00
05ef0dfc12c22104
3718490ded25e415
ed040af8e8deed16
15e1131b290225f1
dbf8e2cae509f7e1
15fbeaed260706ed
04c0f3cafeab0a1b
0c1bd8111e0e0add
ecf5b60cdc030b20
1a02e516e6f1eada
e7c5e61762fc0d0a
36c9082a0afd4adf
fb10f1b400f0bcf4
040d07eb15472b06
1c08dcfefef3fdf0
2e15ed3eba00fdfa
e812f80cfbcff624
38fe05d1f4091c17
d3fcedd9ffd7fc02
f3df0e193e1405f1
deffecd7e80bfceb
09fdf7e227fd06de
0bcdedbe07b4fb37
0e033cff06012be1
fd2200f0f1b1f221
141ff928df001830
d30aefed1000c40e
09fbee2cf92b25f5
dacedf2041f70139
2801110130026cc1
222e1c0cd908e910
200aebfa2634c8fe
e8d2131431f0fd14
201fee0fdcfaedf0
f010da1dfbd6d420
e805fc22f2ce0a22
c20deed915e3f419
260d2a1b150e1405
e226b6d9dace000f
0d1043edf2f11bcb
f31001efd0bfee04
1e3f0249f30f281d
d314e6e1230ac01e
18def53fe119f9f3
06e7b71cdbd639f1
26242e05f7013330
e504b3e4c90adf0d
11f43729e5d2ffed
f8e3e0f8f3eee157
0ee10b28f725f0ec
f7e70d06f1d2d60b
191700f5c3fd0b07
d1b61c030bc205e2
59f903290a262611
1fdd0be204e91623
09dbc21cef3706cd
ac0ad6f20812d401
0823e70a110b1606
0c1bda00fee2ceff
1aca0b3cea1bdeee
f4e8b01ed0c62af6
0f03260b01113b2e
e719d1e3bf04e729
2bf7f91c214d0006
15eedf33f9050bfd
2935483202fd3dcc
c33e3bb0ec06e214
0717240615ef2200
eff02fd621ba0211
f9f8ddf1032205ec
e1fae4f20808f2f9
ce0118e5ec2b502b
deb9f9f41a00f11b
15c806d6e30f2bbc
d41fefd00ad71807
27c9152d0a3618f9
d4e6b8e617eef91b
01ff1a2d012a0cf8
f5fefddef2cf0734
1cf0f92f1d411bec
16d5dd3df50f15fa
422b3e2f00f03dd8
b12827bbe10ff716
fefef50b090a2ad1
e0edd0a91fe6fe1e
24eafb1f12f20fd0
f6fec71dfa2bdf19
20d6e02c08084dbc
17dc16d1ecd212fb
e0fd1d1dfdfa02ee
f20ee20b25f6faf0
25fd24d50217d206
fffddbbb22dbf511
54eae123ec1c3af0
012bd642e6d9f238
e7f91bd70e2e1a0e
0851e50102ef002d
311bc2dd2d3106f7
b7cfc0cd12d8e5df
0414111204122de0
e1d5e6ab21e6f219
14e1fe2018f319e5
08e2ce1ce832ca19
07e32316ed020ce0
ea0fe5edd7cc07f4
2f0900e30f2d052c
1af60d1513100df0
509755ea18100ee8
db1426e41fd0e017
f1e8213cfc2610ef
dd0d05ebf5e50426
030a0cece9f8e100
ea02bbe710f9011a
faeff9d7e5433cbd
0befd008210502fc
0c1514f0e6241c26
cee3c9b4f104f500
11f4163d1f271fcb
d7c812f7fa21d614
17f80f23e8110fc9
f21bf3edcfc903fe
34f807082d340624
1604030ef4effdea
ecf41517df1c39fb
b8001b15000ff20a
2c12334b1332f6f1
f4eeb10de611c10f
05f43602dffd17f4
fdeef6db44e81b3d
13f21d0610e906ef
010804ebd5dc1b12
450b03022415310a
00f908f801c000ec
69f2fadcea1f1600
ec0efef3e6fac626
0d2a25123914e1fa
031625dbd9e0fa23
f3a71a26ea10e8e5
fbbaf0eb27e5eb36
f4d61912ca1724f8
ae02221cfd11f60c
0c0b223ffb2ceadb
fbe4ab0ee4f7b91e
f7033f06f903c80d
ff0503d914d4e9ff
00f43512d1dfe5e6
da32ee1f0b082cfe
360434ebfb44f0e4
f026d106d1d4271c
59260406134b2715
f2302de7faf71ae6
fcd6fe1d0cf71a19
b6cfdfea0ff2fa27
2b1c252aff321bd9
dd3f1cfef5ffcc10
2be8fdf4e3e910aa
11eef7e9bae0e215
070722500d1c0a17
fcebe927caefda25
ea142bf9f2f9e917
0f27f2e319ddef03
02ff2e14e2d2e0d2
ce35fc120a1323f2
00040cfefd331cf2
c2d208f11ed3f4fd
0f352115fada27f6
dd4cc2ccc8200a08
1d142bf61bd705fb
e923eadb1deee23f
0bbc040913370ef9
ca0bef11ca08f507
100c360318233a1b
21d50e00ffe50413
e91a31fcfe58c6e6
d623e41b01ede22a
132df1f5e32dfef4
c739f6f1eca9db14
2618281c2e0a0cf0
f6231fd21efef700
fc0802fd03100dfa
d8e807f325cd19fc
172e160effd226ea
de3fcfdfca070709
0cf7434c000ef812
b9fce905c6f4f22c
210111de0c06feb8
050decd8f622dc01
2ae1f310d8f93007
f90ce1ebeedfc711
52d01cf20a1f0f1a
fd0fef0be5ef0317
f3e71c0b3d3de40b
f507f1ecf6e0f03d
1106f401c74411e1
0f10e516a4ea1e4d
33081e2003062002
eef30cf93ff71c16
1afc5934cd0e26ee
f0d9f018fbffeb0a
17e33b4af90b0a18
c90aed05c1e2f61c
2ef516e70502feac
06240adafe14f00a
09c5f718dcf90dff
d91f08d5f2f62a30
10ea1bdc4f1e07f5
d229e9e4f30a003e
07f7f409e91e0c02
e0f8ae1a1fcfccfa
07ff304f0e1edde0
f6e7efdfdebcf1d6
07052502ca073516
d03de7f7c5d2dc3a
fed0220cdb0816f3
ca08f20efb0ae34a
12330c10f9f4ce2b
f014fdeefed01207
13170fc838f20ad7
e2ff07f2f9dfe715
1dd0f80ffaf1fa17
f51ef2e6f3f1143d
21ed15ec3a3109e4
d72bc9e3f503de4b
33ef4eff0d011c07
f62ff9ed08e8bf3a
fee305f7162714d5
dfefe32129effcf4
17db2bfd0e05edd4
caebdac2f1da2515
0aed11fef335e70d
e421de0c06eada3c
23e21527fa3157db
220ddd06d9f5fbec
e1f8f116e848f8f4
eef1d4cdf5fd00fb
0a0ece241c2cf8f2
e7f6daf7c049e81a
ed11efef05f0c3e9
d0ea191509fc16ff
34ed5b06060c0715
014c07fc06fcb92f
15dce9f41e3cfce7
cbcee52831ecfbfd
0005150417f2f51f
110e14e8b70a104b
fbeb1bccf22bfaaf
f017eeefeff2ed19
fdf7041638141de8
d612dee315e9de12
233c5420f520ecc9
e4e80c12d521ff09
5223291ce716d0f8
d7f5ed13eee5c202
45b73a022f1e3ede
f0352cc01ab1dcf6
1cf906e624df1b06
0fd6e6152ffae207
2b0109fa0c45f1f7
0f05f8c82bdb1f03
02082af012e20435
fd0f1bf9adf51a3b
f6ec09c2f429e9c6
f91703e1efeae3fe
290f355f0e121805
f801f7fcd9fb072d
27e14cef2edfecdb
dd33e2f4e4db2efa
403613f31125f0de
1e4cfdfef2ec180e
dc1010120edc24ea
dbfcd535f5e0de1b
1131fbf2013818c4
b619fad201f7eb0d
fded25f426112b09
2e12eaeee3dbd218
f1dcf120db3a17e2
b33d9e0d23fc0aee
170f1020eff91cc2
e4f11938e0c9281c
33fb315607280f05
f6060cfbdb0e0427
1fd95af111ebf1f5
e23e08e7e2cf2bf5
43e9fde90b4bf3e0
02dedf24b9ef2717
18f71fe30801d2e0
05f903ff0ee00125
1cdff51a1f230615
e831a300c6fc0211
fce8eb12e13a29d9
131df8083e090305
313826f9191f29ed
1e10e00f0cfad0ff
1d0b09172dc245f3
e734ee130fd5f61d
fcd4fb2a021628ef
e612e4f916e6222f
2eee1b5a2efeeb01
e30dd2130703ec0f
45f107d4103af1bf
fee1d318aef9151a
01053ce20400dae5
fbf30afc12e9102a
1d0b221de91a0de2
e3f7c7d1d7d54120
41f24a03040d56ee
1c16d5f9caf0d110
2fd32e1b23e81932
f211ea07073f0c1b
42ea0bfae6260913
12eaff19d3c6f61e
23e8193a0c2d22d8
02f8150a22320823
07def51932ea1cdc
e841f609c9b321f7
040c141905e70ef2
0935c0f4e9d7073f
ef0ce4fc382bd5ee
cdf7073bc7f41b0a
3a072008ec1610f0
edfcabcec5d14521
2e083cf8082a46ea
0f17e3def705cd10
18fbff06f20833dd
07f5e0f8f8fafa41
1ef7f90e03fe0ef4
d13600f404e2d4ed
d7362a35feffeae1
dd0105cb10e8c409
21f82ae51c2db801
e224cbe5ff40e91e
18e539ed0616bde2
07f9c90aefd5f438
38f4e1bb11161dbf
07050731dbf3cc14
100c15ea3342d523
e03a0bfddbfc304b
29e14d08f9312712
fd1ae6ecfbe0d1ec
11fbec28fc091dc0
09faeafdf1fcf942
1afff81ae7f6f8fc
ea28e9fbeae5e1dd
13fc21f81f12fde0
8e02eb1cefd5ee3d
01c72d32f72910fd
ef3a1c1d18392f23
fbccd11334053f0c
062109e1281eee2c
b7f444e613242509
151ed42d06df430a
18062737ee1df9f5
e6ef0bf5abece320
d7c911fa2000e50d
f7fa2d11fb23f90a
38e814fc2a07e9df
e704fe12f8f7ff18
4414141f2933e2ed
0f01e0efdbdaf80f
191221e8221800e1
9ff1de18f7bcf13d
e5cf2225fe3e1a00
f5311806190b3e04
050c17ec334a11f8
f11bf5e816f83838
0e1d26017ec70fca
ed210d0b06230102
2ffceb27c82bc9ec
f516d7fbe0d22e3a
f8163fec0603fafb
cd1db8e3f9e6f603
14eb22fdde1a30cd
13fdf6220aeb0e12
04d409052bf82df5
2100c2ebcc00073d
fed31006fa192335
f31bf5e8cbcffed4
f4d4191401230321
e5011116e3f43158
15031ae7395712f3
db04070106002236
1c0417eb74a50ad7
fc020609102a07f8
f1d0e6200a16fc12
122b0ecef12e08f4
01dc371546022407
d7f4e5f3f80cfe0d
f6de11dc100cd4ae
e1f5fdee150a141d
1ef601ff1523d7bc
032d040c1dfa03fa
09da22cf3c1bdb0c
dcf5d722033e2ff6
fbe80edf3d231dee
ece6020fc4b6e22a
0f095cfbf92c0be6
263dcceeefffbd17
1d19f809321328ff
df07df1402d64351
17c4e72b090d0908
0b31efe5e1460e08
27f0541d330d0cf0
c7f8f0f2060df607
16f10b3dfafce0dc
100e1aeeeec7fc34
0b2221080e1e01b9
e621d91cf5e8fc15
ed0424e9fdebf6d4
eee7c0ffe2dbfff8
fdfc28f611d00ba8
ea0dc50af3f506d4
31d7f40768c70606
e711f52ddaf4cbe0
05fbeb00cb070df6
31581b39ffc80c33
00ce251a37fbd6e8
edeafac3fdff0611
37ce01ef1536d215
cd07c839ebeb0535
0eec0136e5fbe8d8
0e0cf4dae9db003a
fe321d000d241bab
0126dc19fdd20b16
0600efef3df3f7e3
af12b80dba0000f0
02dc2ded10ca17bf
e40904f5fdf9c607
4efd3d011b2e14f2
061ef2f313dc1e13
28c2f7d0193ef7d1
2806cb0a37391deb
fdede50441f11c1e
232b19d4cff81e4a
dc010c002832f2e6
161bcd1e260d210f
0f0e09e50ef50ec0
ddf7f600f6b925ef
e8d3f5f5111e08db
df2ec5060dc0081d
0304f2f443f3fffb
bd07cd14b7f20af3
09ca17ec16c310cc
d00613eeede4d10a
f5d41f100f180dce
c0d5daf2e0ddfc0e
cf3e070811f607ab
ee22d02305100811
edd60efdd922040b
0114dc0becffe407
17fa01ca19ec16fe
f9ee19f4d0d42b05
1eb717f82729e317
d9e9f5070c0e02f0
eed35ab4e01efb39
f143feececfb1f16
02caff191e0720f6
ea02f317d9dafe2b
1ce8f2c81e04e4d7
e916cfd6e412fd63
fdd9290a0b1200c1
c3e5dbfdf5e7f604
da45e8012ef0fdaf
ee38da14020c2615
fde620ef3142d8cd
d721ae59c7f6d746
f4dd25fd16fbe5d7
221ed6ff2cfd111f
f5db18c32f0a07f5
df3adaf1f1f6f107
2ffb1b23243601f9
07eaef2aeeccf1e7
02ed44d4e4efd7fc
e30601fee915f9df
1cfdd9eff7ef1fc0
200cfbf0dad539fb
15cce7343d29ffdc
e00fe90601ec37ce
5defe9ee1a031dc7
1ffac5ef1b0812e9
02eb2cf6463ddbb5
ca1fd647cae7dc42
04e622f30ceed0bc
2115e10906032d25
4a010a0b1032cb11
d8c40438c4def426
ced9001e10011ef2
2c10d5eafa1fedee
f7c5fdd60d38f514
e719adedf537f5ea
e6e11cf62305def0
36d618f60debfbf7
18f53bf2f40e02ec
cf03ddfb00b50d0c
01eadffd0922f206
ed11d9f4f6eb142d
bdea2b083801cac2
9e1dc403f9110731
04dffd02ffc215d7
fa13e314e2f4114b
49f408031237ba14
c3da0323b6e4f726
bcdb061d06f116d2
150be1e9ea1ae4fc
22e31df9ff20d213
d607d508e3f6f416
19d316ef52fbecef
02fa0145c9fc2d19
fd1613fb180313e4
3818e12e1309e3f1
180309194834e4e2
0817f4defa1116e4
e4c8f6e030d91dd9
ee12abfef30e1b15
1fdc2719f428c4e0
1eff050a1fd6e5f8
e3fc2cdfee28bffe
f306261803d7150e
1fe61a003b2a0cae
164223f70734ef2c
15e820fff333de14
d000d71aedf6f229
12dc12dc3d09f1f8
0005064ac6232f2e
e4da1fdfe133eeff
0a00d9dbf4eaf80a
e3d504f703fa301c
1af9cf06e920f332
000be3c420dbf902
c43ffc0cdddcf10f
f0fc3cefd6ede017
13000b2be020320b
250e18e13ee8f9ad
d92b13d4f1100a14
fcb2d5e03b0de41b
ea19f1fade02021c
fe162cf5e820e9d4
d813d21ae51fee15
fef716e1e40edae5
f01eccd4ced62509
e2de29ece93bdfef
10fbcad4f5fffc0a
dbe2eb1b14f72709
0a00dcfffb23ee3d
f0b9d21910fa0627
12ebd14e00f3f307
dc13ea0bfa14e4cd
051914efd514f613
f3c30ec537ffced2
ce1607f4abfde019
2a2a0bb0cffee702
ca1de8ebe9e4f10a
12ec03021b4111f9
1518ecfe13121531
2be330e2fce5defb
1d12e50fc2001344
01c23f18101ebdc7
2d1dc9d4f4ebf703
2df013ed1c0dced3
132c1910032a05f4
f9b8dce615ff1d14
0de2e150fceddf08
e4f5f1eefe0ae5e0
f70a14dff210f726
182323fc4f2bcecc
ed05e627f8dece43
dff604e6140e28fc
28140d57d7faf916
06fa2e243d32cb03
ec2c031611cc230d
0803f0d23bc10209
1617e1dacefd0d10
ede6fefb66dbeafe
f41de70e112028ff
13cfe4cadf24f3ee
f831c7f603cf2622
070d29feec25e2ea
e51a12e7dcee12e8
1ee847f410e8f4f6
1602f4f8390fec03
1d1118f75b16c7ea
ed0bd93002f6d045
defd14de2c092205
20221049dc0df51e
1206031115f9f90d
f0e70616d7e8f7c2
d3f41e104409ebbc
df40f4f2cdecfbf7
fc0523d703e31ff0
e10422f5040e1916
efc425e62b15cb1c
d217fb11f7f51dec
f9f3cede31f9e8d8
052ad3ece9141a27
addafa32c708f30d
fb2fccf6251213fb
2ef120cf3b48c9c8
0427fb1101191046
09d001ee0c180ee2
d922b33cd9d7f923
100d09ff0e0c0c0b
dee1fa10e5db01cb
c90623004508fca8
fe2ef5f5c5f8fef3
c7e10e3be4eee2dd
0c25e6f8130e1202
ef0636da17eff2e8
f527da2ce7d60003
fbd12dcefae50906
0a1921f5ddcf4b0f
2eee31e22fe3b7e6
1125f1e9e1b92f02
17e217050b1317c0
ea3b0214f7ae0514
d7120cec23ea0df1
b0e7d732e33b1210
f601eefa1dd500f4
3643090bdbfcef20
25041ddc40061ae4
eede07e0dd1ef6df
d2fd1b3ef6f6e7e8
042adb011e120b14
f7da2ae52bdf00ee
0d28e03af2cee6ff
cad706d4ed0aa7ec
1224f52615e0330f
30ecfee52af5d0fb
f827ef1e08f72de6
0d301bf0110022ee
d80e061de5f70411
eebc36e50c16d205
2a0cc8f107fee423
37d32be7ed07022e
fb1016e2d311320f
08f636e0160606d8
2ae906e6e315fbf0
f6dce0d9f136dfda
0103f506aa24e8ee
fbac11b75700fbb2
2a341af5ce06f41d
c0f615d4e903a7e7
0509fe210de53e0a
2af200e81cfdd1fa
0331eb1dfdff28e1
dbd416d82ae5f109
d90eec0dfa0426e9
2ffb0be5d511fd08
eb3de8ebc134f0f6
13db13eb3c1115f9
ee160733fce2502a
0dd7142c042f0de4
ed03dde4c242faf5
c1e8f2ce1f02f2dc
f7f2f40101e2d406
fcd9e2dffb3803f7
efdbc7df12360b1c
f5ef13ff0316bae6
0510d20ae34027f9
ded82be607fd9fca
293ce33ad8e2f323
d2d200d731fbf7f6
e70ae303f7fb14e5
24ff08ecdc11f1f8
ec30f8fdd926f204
2602edd514f0e0d9
f9f629fde7e513cc
0ee21ccffeddb91b
031dd80ef4df0822
ebea2b231116fbf7
2808021db5250934
d9bd26f51f12f11c
3616ca2ef2082110
f6b7d8ec09f70039
f624ff03e60cf810
f7f01dca04e3feec
ed18b938edbdef49
fddffaf109d8dd1a
e403ecd5e5fc540f
3ef11efdf31eddf0
ce360e219e3ec415
0ef8f3d61befcbde
030028e4f6ed0cd9
16d11cd1fcf7baff
f7fbdd09eae21325
16e82cfd0e1535fb
1c07d7e503f04f0b
ead6e3ba3be30fdd
112c06fbe2e93230
feb0f5cf1500050a
e648fb26e3293218
f8ea17dd17fe1013
c403220dbc000600
f207f1d53f171215
ea28c030e7e600cd
e0e61d0f04ddfcab
38051d47de084e04
09261ce7f0e1e30e
0902eddc08eb1a42
19e20aea292108d2
2523e125ee0f040e
1aee1ee6112930fd
2220d3ed02e44810
dfd7e3ca30e8f2d4
0827ed17d2e64932
101029e825f81ddc
1812e30cd95c0744
0e222d2318f9c028
3e1ada07e4cb2314
34d0dbd11ac22412
0812d406d608021b
0eeee6d72c24d0e9
0e2b14fb08cd201d
25f8e3111105dce6
f3f400f8e3ff4518
131b0fc5f70ee521
0c4b0e55e00f312f
f4220dd33203d10b
2d2cd6fee009ffde
f89bfe1fecf1e2ee
040deb3200eac12a
161220ea17000ae8
0c15f01fef550e34
11232e3815d3bd10
2e0bcefee7df1d1c
25c5e3b83215c0fc
0f06010ad60a3714
a1eada151d14ece6
e81700300f1a2105
1bda301510fe1f06
e91ee5fb07360004
de05eed736fde31b
c9f8f9cfebf5c561
07370bebf616ede6
13140f0f06fbf3f4
e7ed00dd1c0afced
fb2fd52bf1eb2fe7
fdddedb11d08f2fa
1e22bfdad53022e2
dcd21fe70be9f4cf
f834a5130b1bfef2
22c9e3c33518be11
07071317d5fe5423
b0fbed181820e3f2
f7170a350c153519
13f400e902fbd6e3
ab62d42412fe0b16
dbd314d02002e3e0
1826f618e2ca1cdd
073e5ee7f6efcbfd
fbfddf24fde22af8
c4f20fe10ed9030e
271f0830e51e130e
fc1513ff2d2d12c4
320f2924df260935
eede02184130d509
f741090e1afdfffb
0d03e1fc2c16fde7
0a16fd31eb192b0d
0a1ed91236d64bf3
2617c301dc231cde
2b05d4eb0ff6cee5
b163d6321416fe28
e7e61be2260dcffe
361efe27f5e01ae5
f1fc14dc2a16e90c
ec00f521cae7ee1a
d5d722e4e3f3dfee
f8fee308221d1124
12f111f5450dead9
234afaf8e22f343e
f0ea30980bc215eb
07ed2efe15202a10
f8daf9021600ebe1
37160825d51b1fe3
ee100cf349f9d618
0e20e1f3d2c547f5
ecd7f1d2d9f10444
f4542915e4e72f02
19d326cccdf72eef
0d220901ea00311d
f90608c52b20fc03
de01ee16bbe3f80f
d3ef260bbef3c5e6
fbf4df0335440017
e7d80608f233310a
0cdb0328fc19f507
f8e0f5f009d6c2f7
0416072b070d2639
f3af0ff7020731e3
0441fe05d806cf03
ff0031ebf31bf840
320607f1d1fd2404
0cf817cf4f03b72c
0b42d425ec1df008
d2fe07e72802e7f9
e40d0824fe4b2c48
01d611113306b9ea
07dbfb24ceeb254a
f9020cdf0eb7e7f8
27daf127d4ec39ed
e4d1fa0cf73234f5
01f5072c0619ef0a
00eef6e40dd5b8fb
fb23072e02133331
f71425101fe1bedc
f21df21be81dde01
041502de39e7e6f4
1c31ee3eeb1bfe04
e1ec1eff03fdfe0b
fedf2b2cfb34e918
d10bfcf1dd130810
f8060716bdf62fd6
fbb6e901e20fd239
422a32ef012c1a11
ff1334e63dec2cd5
1247c91bd5db3c0b
050310dc2b03d2dc
09dccd362fea0e09
ffc00a190917f4cd
f82c2d10eb353ffc
eb0e270d0fd6b2d6
f105fd2cec13f3f3
ef1300ef36d1ef0e
1e2cec40e72714fa
edeafbcd5dfffa00
12080910001b3609
f0f707ea2201b4f5
e0fff30dd71621f5
0bc8d4e2e80bcb01
ef15c1220d111711
07e816ff1413ea0e
ff30e82cfdfcfc0d
ffd6f00122defcbc
d31718f9f5caf814
9d28dae41eedfe08
4216e628fa1b1c2b
fce7c3caf0e2130b
f3e7061f042c03f6
feaa1e3c13e7f100
4eddf4d8c2cc1808
04fc05ba6703f116
0ef20b210e1c2003
e4f701ef1cf8bef9
efeadc02f42d22e8
c3c8e4e40dafac10
fb140c19f51aef17
1b0df82f49fde6f0
17f912f70c0a0c12
e1e7f700401504fd
e00d0f1c0906012a
edef000632e8e203
d936b737160128d6
be020eeefc09e4f2
ec010f11f4f0d6e3
1acaf5fae6fdb3fa
efe20a09c6260d2d
d2d520fced0dbfff
6e2ce545e5db1c25
010921d42403edf5
2e16f20b104506e5
c9c7dcd829bfbb12
f726fa1e00270118
2e04eb3b45ebe609
17d303f51d08f705
251d1b1f11f5eafb
2e03c80db0f618fe
01e21b9c161e0603
202c011df3291bd4
10d2d9f54608d4e4
1a192d2cfb374d07
05e22debec00b7fc
01040a0bd1f7001a
2e031debedb1c006
2a351f1ef13a0eed
e3df0203f7d7e6dd
34fce15008f2d921
daf6f1e2240be4f9
d532dbe4dccfef16
d3fcd7ebd009fd05
09100c18e421e7f9
1a152a130adfdffe
19ffb910c50914ee
07da0d83080dfa01
0f31f806fa1f0cd4
d2de1ae221b7cdcb
f01f002601191c1c
20e6fb3906dccbe6
2cf3fe0235d21308
d40f0d002417d436
1201fe13e13e3bf9
c0b823f004dfe21c
2d19212fee0aff04
25d3e7e11a26d015
d3f90017022bd5e1
36dfcace3acb1009
3517df02e305570b
d12217e81f0e1ae9
1ef5f3372600c2e2
12eb25c658f2ddc0
ebfb03ffedc8f7f1
e1c716cc26d1b3d8
0c1df8240f121725
0bfdfb3424fcc9e5
1ff20d0a19d336f8
dab71efced0403f5
181915f2dc10ef16
e2bab4f0352811f9
fefa192600f01bfd
ddf6fbd8cc09c0d6
1104f71ecf1bfcf6
d904f11fcce0c8b5
0ceff22de423151f
2bcef7d111d8e014
0e1635f9c2f204e7
f121f3c417ec2129
eafaf909fb2f2ae9
bfe43e211abee506
ead8ae2f0ef70de8
29b5f9e329f5d40b
2d021a55d7e24ef9
dca020fee5f5fcfa
1a15181afa1be304
e3c2ccfe2f22f8e7
fe0b192011f009f0
e110dbe309140c03
3efbd40d0e1e0cf0
ddfe000cffedb8e0
fde3f21ce120fdf5
fe180be8e8290fcf
0e20d914d31a242d
d3cdb9db00e3e715
1b2cd3e8170cfa13
d00911052ad8f7da
15101e2dcac90df0
dfc927f11bfbca05
0d40ff03ea282bdd
26eae1d50cbafb1b
1108251b1c1922e7
15c4d0bd35f9e7f0
f9f7d61bae18e6d9
e80cd8ea0b0e14eb
39ece2181a1befe2
e80700250ef9b1d2
e9eae123fe2218e9
d7bcd53b191b08f7
ef1bfb0bf6100fff
04e7dbd73aed062d
f91a0711c5da0dfd
d6e835ab3c06ee19
34e6f80dcbe64f08
2414b1e308ca1102
3a1213cffcef33db
c0e11ae4e5fddff4
1616deedf23310e1
20170cd8e4ce0314
231a031933281644
0bb3f4ca24f2ee01
1928f315e90107fc
171e2dcd181adad8
37fff4f30a411beb
eac3d031120ffafe
ea0a0811e91622e5
07e8e3d621f9fb21
07131110c8bc0a09
d606230a32e70fd2
4105fde3cd0a480c
0b070d00d40af0f0
f1f5d6234734cbfc
f2e5e3d60b01e0e5
ee040e1af0fb630d
d7e4e9cfea0de519
391a1831c21eec02
011dfafaf9121c24
dd030d37e1fa1d1f
d2f7faf2e2f2ac1f
f824c402e53d1ebc
f6f8eb00f8c810e2
1b2dd138cc2c15e7
e2f7d4e9451803ee
183eff36050920f3
cff630f92ee208e1
3f0419e8c9115201
190513f4d4fbfeec
f7fed4073d2be0fb
050502d90cecc7f1
ce1d0b3a01031fee
0ee003d3fdb7efee
26e7522316fc1213
9ee6030121dea424
283efa39d52b0a0f
cd1d18c42df904ee
09052de8fcd930cf
df230af006df04fd
0e2ef5f3100821d6
f9000e1902c9f306
f60cc405ba0a6519
ddc3fbe3f8fe0e2d
25111c250208eb00
f6df03db16f7e105
16fde41c13cafc11
0608fcdd10ddd4f1
ca11023003041fdd
07c8e4dc0dabfbf1
23ee6711050a1505
f11afbfd1ef111f2
f515181fd603ff0f
e319e9c723d1ffde
fb0feeffe3eae8dd
c9f008bf1015df14
28f7290802552605
d9cc11fe16dafaed
e7600011251214e2
d9ddfce0091dd6e3
f63105df11361d00
fa290befe125ae10
0611f0e4fbf4063b
db3de4112eece429
eb111941c91407f5
d9055acee4c0d516
4410fe43fa210de4
f41ef9f012f215f3
04fa1d0fdf0bfd0a
ea24f5d309c6e0f3
f21cefffc9f6e4ef
3b26d91afdebcc30
1c21fc2b30c669e9
ddf111c2feedef13
e7012016e5f436ff
fcd1d5181bbdf8fa
2307292cdb130ffa
20f4f7f6f8f7f9fc
28fc0b08ba1ff60f
ccea2a0d2de302dc
1decf83600fa2cdb
bfcdecf415000d0b
162b074d12ec39f7
e919262133051cc5
16191133fa2efc11
c32af8c8ecef1b15
fd06f5e4f36d18e2
2518e22b10e7dd34
251c0c2945be66e4
c1f509c9f9d8e710
e8f3240edb0c2204
e8100cd1eedfed3a
fd16d921e81a5113
ccfa0f28fbd9f515
4005d9f515d9f53b
00e620d31f10f201
1bf50e32c948fa05
db110ad212c6e70e
26d91c09182a1eff
13dcf5d31ed5d618
06140906be1b2c10
23e5edeff02a181f
f31c00000834f4ce
e61db2f90319bb44
ff1c303001f1c230
e3e803ff2dccb9ee
11f8f631f6e019de
e522f8d9e1d6cb2f
fd22e51ceb063a07
ddea0f0e0bdaf61b
38f6ecfe0de4e432
2f110809e6e1ea19
fadd24d0031d41fe
dcf114d608e72cf9
1c021629ee100d17
e4f82fd4f5f5d3e5
03fef3dde541df0d
f2ebfeef022be110
11f2df27e6f00adf
f5d4f8c421d1de0d
fe0345451de9f3d7
c5e1d8fccedb23eb
3bf4f525a13c23dc
edc407d01ad1c71a
49f01cf004e61121
080409f8c805a81b
2e113b11e21d35ff
28fc1dece3d9d832
eae324e70b192909
edfc0fde1ae636f6
16052d2afb151012
dfe9258d0b0cd240
4def1b32d1e416be
fdf107f010d9ccd2
2029e61f322500f6
092904e4fedd0eed
f3191819fd15162e
e3e4fe140505d6f6
152147f6d3f6fbd6
e30afeeff2dbde2c
07d3ffebf10bfbb0
e51c1ff714d4d80c
0e3408e3b23a14d4
cee6e002e5f3e9f2
dac7fb020c34f2e8
e8dfe402e703cae3
081f12410e40052c
d5fe19a01afadb28
2a030d33dbf1fab8
feeaf6e417d2c0f0
1f2ce6272b0dfd02
c40de2fdd5d5bbfd
12f0111007031fee
19ef34dcfdfae83b
3a37f106ddf90631
f122f40d1000e206
d1da0c29c2001f0a
c10dd9cf2dd81404
354a150708ec3806
dafedc232ef9f80a
31f1322009211c12
0d0711e001d81711
eef2f502e9642efc
b6f9edd1cfe64b06
e537e820091c0de3
f4f404e7fcd5e53e
15fc1f00d2230dc8
e000c200ddeca706
1bf31d110bff1ef2
1ef51bd8ddf2e543
3f1ff505ebee1220
e6da20e2e3260924
ff3af6340d300d1c
f422f3edfb030c3e
1a261cf7c624420c
10e4ae011bfaf215
12f706e80907fedb
fbe306f5212ee606
1fcc0017fb33f40c
e80cdffc24f6deeb
0e060f37fd21f09a
dffcf605d5cbae27
16ec1e1b004313ee
ff02eacdf9b4eaf2
300ef932173b08f8
cddf0af43004c5dc
0ae6e0dd02ed28f5
03ec1bf4ed1c0c1f
fc32fb41113b0c29
f82ff9fdf3012d44
231b29feef152e1d
ebe3eac612dbd306
19102c1d4a3913fe
cc33dce3e50c21e5
1c083c20db08ddc1
0128eb01e303d51b
11f9f9ebfde92824
fd2f04dee9bb0714
2e0df9fc063704e9
f7eff9d210b9ef24
ee2c1804382df804
01f2fde70de6f40a
f21eee1bcefd2f18
eb4ef9e412d5ee41
e737fa12da130ee8
b31bfb2d1410c2f3
361cdb0cdb0617c0
dfd8f8e329f2d305
17012d2c4e3611ee
c532d4e0ee1836ce
1517352cd90deda4
21bbec062af5e71c
25ff0900ee040101
d9f4c7e3f112da1f
2f08e3f426f945fa
a70518d438e4e7e1
081104deff261428
f024e1fbf6cd0e5b
072f2209faf504ef
d5f9eeec16eadfcb
18091aef172c12c7
21100ecd2fe8ca06
24ee0d4426452916
1b010ee523c91f0c
04ff362834cb19f3
d81c0af9f8f2d749
2115ea00ef23d5bf
24bdef0635f8e11c
2b0c0010ce0cff05
d304e3e8e523dd15
3918e6fe13f72803
e5ebf3f9e115d941
1b2139db002408da
0424e8fef1e03ee8
39f2300e2d2b1df7
12f714a8c3f2d01b
13f21dcae5290209
feff05ef2abb0617
24ed11fbc61a14d9
fef207e4fc14e2ef
35341413f93817dd
0d0c08254be8cdf3
19090727f45104eb
f02beab20b2cd7f7
2c052148352d43f1
d0f717c004f0f63a
f6e316f102dcf810
00d5d8fef01bd64f
26162fe3062a1aef
12fdfa0ce6d344e8
30e32e06532725ef
06e6e9d9e0d4e513
020105f0dc23ffda
dd1df5f5e2a5c9da
f5e1fd3eebe7d20a
cfd7c7f83814e548
e8dd260102092fc5
bef106f4f5ee0b30
1a3e24ea1b0d26f7
1103ec300ae5cd10
28230300bf15fde4
ac2007e416e3f914
300b3505f5501d36
e4dc13dbd5decad5
0fee3135030316f5
ee2527e0d31eec10
ef0217080c0beff7
f5e4e7d6e0d2de13
fd0d04fbbb2207d2
e10a07f8dbaec6fd
efda163ad704d608
fb23f8deb7e5f944
20da25423b1d1cef
0e4322ef2d01ebf2
44eff9f011da1ee4
e510e7ca0d09cbf8
1e0112062230f900
ecc3e4e4fb011f3e
0b16310bce3e0b00
06cce401061dfe16
21ccf5f3142ed3e2
1eebe3051ac5f3d0
56f70f0cf92d12d2
08fbe5eafcf6e21c
f9e02e06e420f81b
18f015eb2ed9b123
213be91a28f8f709
0439fff0c7e71048
0fd32435281e10fd
0f301f002f08fff9
49f603e814df27ef
f8f6f20f18e9fa07
00e70306ef001702
f51ff2d242ee032d
39d3f72adf2ff5f3
dbf5ee09defae930
010e5deff617e0fe
ec1ffdbaee06acf9
150f25bffc0cfc0a
d1deda01e1d208ee
f0ebe4112221e61c
fd00d8e7c6eecb06
3b23da3ce75d170c
ccf6f4df07e5ba1c
27dbed0b0bf014c4
1ff9ed11d5dee12d
351222fc1d292dd5
e7e7e20114e5f50b
fbef020be8fe1fe7
ec11ddcb32f90626
3ac2ec20e325f0e9
18e2400117fc031c
30fffc0ed8e12008
c1edd723e40cd50c
0cca2b10ec1320d3
ccddfe0d03e4ca0a
fdef1ddc2432fc03
e51701fc15f21804
41df180e11f9e0d8
fee9b81411eca926
0d1102fff6ee24dc
e603ede7ebe11828
f3d62508f41ff60f
0de600c7fbce200c
10d10b572d68fdff
01f9dedeef030811
33f927040e593c1d
ffd84ce5fd06031b
21f60127c4e11311
cb0adf16d614d114
16bd2311f9121fe5
0f34f204e8ca04d6
eec70a06e6161afe
adeefe1ddce1d920
f0f7222909191dfe
e120b4ff1dfffd1d
1d07363b1d2703e1
e3e9f9edf20fef1e
1507cf0bfdf12dbc
d5f90e0a28e30224
002b18d3eee7f9d8
dbf8f127e9c0ef0e
200eff070c20e9d4
0105e5ea09dee000
0fe91d2f31d828ce
fa30c528f1eb0607
d6070a72dc05dee9
0622d80201d2eceb
e7d6fb04d8182d13
a7f4e90fd4d7ec33
edee1313042c2008
e8db0edce3eb0105
19fdf8f3f31eedf3
2ae90f2d13bafaff
4ef61232371152e4
c84aede817f1f61d
13e72cf21d0235f8
ea1cf4f60efe090c
f303283828d3eadd
c302d1f5040ef9f5
24f72228252dfcfc
bce217dfd834fe1c
f4d32e03403523c0
e527030c3ad1fc26
e6271de4c81106f4
e5fb0dedf6f11623
38f93b23f062f4ff
e0ec02dfe0e2ed0e
15fc00ebf822dff2
28ea0a2317c1f316
3ae7ff182ffe47df
09f401cf0106e115
05fe29110805dfef
33300cedfbd6ff30
3ff602f1f01907fe
cf1fec0bf7a9e51b
ea0d1cf11f01fe46
bcc106f6f010d9fd
f7d926e50c411dcc
f30120eb04c6dff8
14ec44e919e51adb
df2dcff7091a0d10
02ee0c21ef0502ab
d61dfad509e4f007
4e3525420d16ec0a
e1091916d3f7243c
38c8362bf60524ba
06f00bde050ff41d
e90d37fd030aca08
4c1025f102ebf31f
28f209e0f328f212
eae2c6c530cf0522
25e11ce61909e0ea
d60b04fdc4f51205
411b2b08defb14d6
e0fcc423effb082b
fefd10f1cd4f1608
dff5f011042bf91c
e2ff0f280b380e0a
d42bd04ab5c1e6ee
e8e00628d45613af
02f502f40514eafd
00f9e414efe71cdf
cff0d2ebc61ff5f9
2e072c0919362cd6
e33b0eed09ec070f
0ad9fa331d1bd529
fce2bfba2fdf0f2d
22e804ec1909e507
e70e10febdec1813
390f33f9dff010e4
d32ad4e3200f00cb
40dc23071e1307d1
0b0adcf4ece72567
fefee0d30ddd0bcb
c844c31a0feaed38
ec140a08ec0117fb
df07f9eae30df2b7
2e0712edfc1d1226
13d6f1f4121ae019
10160d1028172bcd
d814d5d5fbcd104f
eaf309001a22e901
d7dbdcd931fcf0da
21d511f5302410cc
ce0cdded0dd0fa10
ddf6fffb2a39e3c6
ea31d1f61d090aec
45d919f118210dc2
06f5dbf9d8e04565
f2fed7e51af222d2
ea71120c03af0334
14fb4705420efeed
cd0ee8ef0b06e603
00071e04183cebd1
d9f3f3f6d6e5f047
35e3261a3b1513f3
d908e314fc31f7f9
d1215211240d4110
d330f30e27031cf6
2ffa2505eb0610c7
0b16fefc07c72c39
f32af10f093235d9
c717fcefed08eeec
06e7f8010d07dde3
2111e91ef6d3070d
0cf703f2f1f3dff1
fc5e0e0204aefd2e
2bf14f0b3c190be8
d90dfad81804f3f4
f2022bec1441e5d6
e1230cf71629120b
3f0ffd2fe62635da
ff09bad61a0ec514
0ce9ff300e10e3dd
fd160f20dd0bea1c
2a1c0004e910dac6
b838c81600c80b0e
f2012622110f0eec
fc0fe603e6a6d513
04e913105ffc16cd
fcf9eaebdb48fd06
f8fffc1217340da3
1a30f51dcfbec802
05d836e50125d5be
c603e1feef14e8ec
26082100cc44f722
ee31091f15162218
280d1620062146d9
08fda8df1812cb14
0aeae8430e21d1e7
cee9f208e9ea0f1d
e1e2f92c1805d713
de25ebe6e3d9f70d
19ec00f12e11e6e5
e81cc11ed2d3ff3d
02e406f7b907f81f
de03eee1e41016ff
33f7302105292dc5
f510eb3e051ff7f3
451a2be3150106c4
c615e1000cbb3ef3
0610d845d02d35e2
0644230dc6dad011
ea25240afbfdf8f7
0317e2e311f1b312
f30b31fd04071bb4
cdf8edf7e7e50f10
cce9fb291d0bd5ff
cd19e1efe0d50a11
f9e3f2093413d6e9
e8dcc21cdde4c71e
15e2e8090c0c11ad
cedaf7e8e9bb0beb
03f837e40f28cdf0
f7e2f501ff040e49
cfd821f5f6081bc3
e2f8d9152c0fed09
39c3142104e9f9ef
c33409edc0e2180f
bff53433ee16deb7
111ce716f2eaf702
0d24fa3f382a1cf8
0a04f7f4b6db0bcd
1fc9130609ed24f1
f4fae900f5fe2015
2cd4f4f0fbfc0b32
dbdebd1ae1e3d61b
12dcf70e13fe03a5
c8dcfbdce7c6fdf8
1ef847def613e1fe
ef11a8f4c309e22a
0be210e6ff2710c7
f902de07fe172809
2b2d23e21c06e40d
051811f304bfd617
e710e707f530d3d3
1728b3f1f0990d4a
0fdbec1706fff6e3
e3e6e7e7f6080632
2bf4fcf7232ef0df
fb3308f3f0f1200c
18ea2e201e0b3812
f200e82fc1e7e40d
550bf70ce7192219
17f9cd4c0dfcfa0b
fbe80803e2c9ffd5
e5259602bffdf930
06e512ece8360cef
f0f8d8f8ed161a12
29f71edd2228eb12
c9f323f0c8c92155
10d74df6e41dffcf
0708d005cae21d11
dee91217271a0bce
f03fc1fb04f229f6
3b10e702e71f100e
dff8cf26f3de3e38
33e631e21cdd01d5
dffae605e6eaee01
311d11f8b721fbff
fc06ecf4f906fe3e
c9f0d8060e2cf209
13fad80cb4f8e917
2bee172e02eb1ade
f924e9e0ec2ab317
04f4fafa21140b0d
cada1be7b4c03448
28c54911cf19ebd4
ee17b711e3d1341b
d1e6061a132a0ee9
26f0e30618110f20
0c0e16cb0c04e1c4
102efe07edefd711
232650f7e2fd2c00
29fde11bd1f81420
47080335f94e07c4
d106b7e3e5fcf301
eaec04dd300fe717
fe212d05efe2f2f6
15eddd241647b5d5
f4e2e51edeefcd2c
2bf4f5ef0515edec
d6eef5fcde08e219
2beb21201022f303
0464130de5fced26
12fe50feee06d0eb
14e0e1070a09120f
0e0b1cba07f4dbb5
fe2cf003d9e6ec1a
16e25a01d5fa4507
f60d21fceadef81f
5f06053921f5cf16
d1f4f4eb190ee404
ddf2560e3b1bd1f8
f80ff1f4ebff2ff2
f0e2e6fae3efe0ec
ff07cf1efcf02f06
fed402f401f00210
ea081be532cb1950
f2e1360743141bd1
e310b011c309f935
0fbd26ff2b23460b
e3eae51b1307e931
050908fd0c4b05e5
1100d72fff0e1c1d
1ee221243517fbb7
eb2514f5f4e9ef25
3deaf30c20ffd91e
cefb07ea0d0bd7ec
dcef56fe2917ff0c
fe0cd22ad3e30134
20c728e90c261bd9
cb0915f800e9f825
f8bf0b210a1a1ef3
cbe2cc1108eb1327
ee265855292c041c
0022e9cbb745061c
fcf319eb1c242b03
f21bdbc40f042368
ffc313080ee62808
0110ff420d0add03
23e616e40908f8dc
05de15edbbd43027
3df82debff0dd7c1
1413fa020a08041c
13f510e41d01f20a
e811db28d3dd0201
2bd919f91b2221dc
bdfc1a03f7e9ff30
fed31027161115ec
f011bf1ee0c4011f
0aca0e2a081403dd
b606dd0ff33fc74b
07060fdd252303da
0ff2cff705fbf70c
f6f816bc1806ed0a
ded32b0022d717f5
f5e835fa1907bdf1
cd3deafaf2f7f5e3
0dd1e5edfe43e6d4
f2ff0afb03ea1721
f3ef19201beae2ae
d231aeea00fd0614
34e205eb1a00d311
ef15d8e2cde7de0c
f9cdf10510263f17
ed09b710becb0a1c
2ae21e1efc05efcd
cd03c10cef49df3d
f0fd11ef16310acc
ea031019eff5e515
1adcfaed1a2df7dc
cf1103e2f7ee331d
f7dcff440f64faea
2f29da051de60aed
490428e4271820d7
001bbf33ed24f70e
07b1410f050108be
eedee4fce4e52003
0d161ec61edffed1
eaf1061e010b2a14
fdf33c02421613f8
f122f00d0127de11
f3102c07e5f82ff6
e25efce9da020601
28fc2c0230fed211
dbfb1c11f9f1ea29
0fd0f5f40e28eee5
d91af0dde6ef360f
f1dd0850f65af0f2
022ff5efeffb091f
41d6161320f5ccef
dd07da4deecce221
47c8460d131b04c4
d3f9e604f5d506f1
e001f505eb250009
cde817ecb208041c
f7e709094226e501
181dfb02f1da2317
1d13250f1ed80cda
1e25eb06000f0831
eee6361120fffe15
1504d71c25eef302
0aec09eb5b15f904
f8171b230f110e24
0af83b24ebbed1b5
143de1f112f80424
38e1310e1b0fcfef
df29e157d6d3d412
3ebc2c1e1a1fe7da
ea29e307ffe5112f
070f30e9db12b6e0
e71cf7dcca02c63c
0821e30aecf116ea
de22ee10f4000826
cddb20ebe426f2f4
db2ddb22bdcd1afe
e22302e512f03803
3212e6d5e11619f4
080405e23526fe01
e106202ad807f412
22ee071c3327e7c3
0a13e4ede32d2053
ebd6f1f6fd201e2d
ff26d2012fe43420
590047d5201de1db
ef17ea04fee02929
f60525e6e70db5da
df11e2e2d71be03e
202edffefeef0bee
ef0f2e3722dc1927
ea0d110227fde4c2
102602e2e22e130a
1ecc3cf304fffcff
ef19ea05f2061b04
3cb54d08141cfecd
fc0edefcd70bbe16
110a4c0004220301
e1150a40f4f0ec3b
fc0ce70819211530
0b340e0efd0609f2
ebd313d8021bd5d4
13ec09f3f9fd100e
341b2c2d07f835b8
e23fea22c7fa30e9
0d070ed83712c6ca
f0f7291a14d5fe22
f511ffd723e5cdbd
1923f8ebba180f08
28d341fb12fb0cd9
1c05eb00ca1bfe19
01de17dbfa42f216
fd17ee10f0f618f8
f01305c8fb032334
aaf42be5b8fbec14
e5f21cf6d6220eec
1175e407000411e6
f21005ec63dcd92f
ec14defbe4fa2b1a
f10914fe153cd8c0
d2f810090831fe43
13da0b11f10e17e0
0c1cdfc8ebd2c90b
d9f72bf01decbabf
fb1bb210d5e8ddfd
38dc17db13efe9dd
0e06e7fece1e0718
fbd61bd51d34e511
ff15e91ff3fb23ff
f6ff10be13fc2047
4e15da2702a32ef6
0902f81761e8d5ce
e4fa2c0ee5d3b72a
0cd909c0ef032be8
e03c1ce9ee08fd48
f815f9fb1b12ed07
b03ae3fd231432fc
0de826e31e0eef03
002ce8cdebff0409
f0cb28db31da2dcc
d504e12f0e23ebd8
26ed1bcf20dbf9f0
2c1a14e2e5de29f5
d4c71acb162bf7d5
02fde6f5d714ea1c
05102d15f81bc1fd
2d0edb1cf9ae3dff
f518eb1947f3d1d0
d81730ede6ded127
f0ee03bc000f28e1
dd0ff81f1e243f1e
14f61cdc132316db
ec2de53bbad0120f
0ac932100214e036
c00c3205ed232812
14e60c071b1422dd
f9fbd5e4ed20113c
ca0311044c1efefc
2034e71afb001331
d6fbeceb11faf61c
1bf1142ceefc311c
04e63cd1343b0224
0624c810d1f6bb2b
f9f511d9fbdcc4bf
ffffb8fcdb1d1f00
02f3ef2c09f803f6
dd0fec2428303013
1add26f21f25fbdd
df16e033aad7231f
fadb2427031efb2b
c9e1cef4fa12eade
f2f10730fe03efd5
e535f1341ad3f6e2
1db2eff8fdd4d0cb
ce11b1f9ddf4ef2f
d1df34dbfb31deff
d629273bd1062819
01e30815ec41d105
f70305e3d8de11f0
e6ef3cde3eedddd3
d1152100e6fe1d17
1315e4d5273816dd
f513eb2aef193618
d8ee46f801f7fa04
4b14ef36b011fa0d
cfe1333629f00ecb
d2f0d10bf425f5f2
09f5002bed01f6e3
fe2df0291aecfbef
1baa05f1ecf3d5d1
0ef61705d925090d
f4d8f1ea1403e4cd
de10c5fccce0061a
0cdd33eccff900dc
03183440c10519fd
1901120a3c1bf8c1
fc1f1de805170efe
1de10aeb1ded14cd
efedf438df223cea
3ac716ea20e1fff5
e305d716e8e43e22
e1f13808bb08c91b
26fcdf0115e713f2
13cd1fe90fd71bfd
f70dbfe2addd2c35
ca06cee034201af3
10f31a0ad71f1809
f5c504fe1209e4ec
daffb511bd0eff14
05d42be9c9f714cf
ee041807bae2f22b
1bd8e3db15d717e0
173d1118f7041dca
f4d70ab8f221afcf
02e3dc2ef2e60c19
12cffb293d060917
f22bf6fdf8091a28
04003d0f2aeadfe8
bc10e410cdb52332
dfda16f21829fb06
1cd2c9030218fb37
ceaf10fcf603020a
1018c8f317260d0e
eefb2dd613fe35f2
d4f5ede514fe2ef3
e3e5f3c53511ddfc
e6011306c7e30d2b
17e6efec36c505ed
213bfe1705fe29b9
02de17bfd7199fd5
1112eb0292e009f1
06fc10ed33ec2606
fadcd7e60e16151c
010836e3dbc714f3
310206fedafe2ffc
11ef0800eae22b0e
ea1d2bf1f4044b1f
f4fc011100e5d3cb
f72de41ad30a1b0c
3d0324ae121505e9
1e2d0ae80000ff13
16e41d0957ee0508
df32124f09e30c2e
e10306d9fc3bc1fc
206aec2301d61f14
0f2549034407ffa1
0f25fa229ed4f600
f2db11f638e92aec
f3e4dbedf6012202
020b34e5f2dc12fd
0712d351cd190510
e22dfaed2a1ae4b7
021fec3fe81f2a00
e4dc02f84023d1ff
0c5bd8dcf70bf0ef
02b9f8d9221a00da
cffa1fda1ef6e81d
fffd140719de0d2b
dd40dfd4f3ff4111
0addf1e6ef23f8ea
f2211d0be5d71510
ccf6f9fd45d5e2c9
06250128f523fd04
f3fd1adc2826ef1c
ffeef70d1c452816
0626200c20e70abe
100ad14cc71c1202
ef381a0623f0d9a8
fa33eb32fd1228f6
e0dc00fe451cba18
081cd4f1c8f008f7
fbd427e311f8bc32
090df5fcfaec1803
ad0e0810f913ed0b
e2601debdff9fff5
f1eb1cf1fbed07be
005e16220f09291c
2922041df9daeef2
1c26cbf7f7151521
dffe2eef1919e401
eafe0927e3ecb70b
f104ebcd0321c0fb
10fdcd0f14361319
0cd213da1ef818e2
ca110dfeea070120
060e14a03305e7f4
fa02dbf5c1e71007
f1d322f40ae1bd24
1d22ed03e8ee0ffe
b612fffff907de02
121028e7e2d6d318
f4042504f2efb6dc
18191c130315194f
eef3091b10f5e818
1f00da03fdf222f4
0be61df1402a1f0b
28041c21d013240a
26f4f3f513f5c605
f629f73bf22200c7
04f3eda227fddbe4
1f1ac82bfb23fcf5
13b82d22e5b0fdba
3f1be808f0c604ea
14ec18f3fc1b0214
1712020bfe2a21fc
f1d00bff31e7e1f4
192a26e4d2dad914
00f92405fe00abd8
3e121f2414160f58
f404021017ece817
28173012efea0554
f7e402cd02c7bfe4
f722f9e9fb062404
2ae6e50d56c1fb0d
f0312530dbe00818
300a2cd43feaebd7
0900d3fefef61b38
c6e6f4e849062c10
fa0a0613cb243046
f8e21c0601f7f022
2c0df20606cb3a12
eacc2fc917e9e7c8
03260525ed100ab4
d5f909c70200df37
01f1001f14f9f210
00ef20d3daf1cdf3
2910280cd5e30160
f5e611e60adbbafc
0c35f4e2140b26df
1110c20861cf1323
2038f63af1273622
180a13c3181b0010
3328fd4ff12f12e5
06ced90e10f8ced3
131429f2e0f730f6
22f30b02fbf1cbe9
1433d9f0e2f70b25
131de6e2331a1202
1cd31fcde82627ea
1737fd054ed1e8d9
311b0553d6e9e5fc
ebe12adfe3ff0e33
e547d61d00083537
d200ed0517edc618
2016c31dea2c2104
f6e9f0defd3205f0
281ff522f21f1e18
19e913b9120f0c20
40261458e6250ad7
fdd8e31002f1c7be
1f2bd4460ae5fdfd
ecaa21eaf69ccd1c
3ff8392ae80e0500
0510f7eb09d3a101
e4e5d111d1dfccd3
fd1339f4f1f0c3a3
41ec0e26d2f3220e
e2c2dbe327081cd6
e523f903e02e0336
20ed00fb0ed7e61a
0334fd36d90a06ef
e6dff3fe09f5f3e9
2d0615eb06f61afc
0fe525ddde16d60a
040ccf14fc1507f3
0cfff0e53914f727
1e15cf301ee2f5fa
f2d32bf4ffabd22e
32f02e14e21313e0
0015e5d10fe49ff5
f932200229fd2b17
f41431c1d9d116d6
111ded490bfb1512
c6fa25e2fad7e501
d120e1e013ff0406
f0fef3052cc6e81a
ecfde4f5eef42a25
05ce1cd132cff511
64f8f729f3e40607
b9c4ffcf06f2ff18
00391241d704fb18
3ae90fc11708dae1
4b273af4c32023fe
c3f6f6f235ec0623
06e1f10dcbf54324
28da15e2401afc28
042d1df6210a2e0e
ef0621ddd4c60ed5
f31614461104120a
cc161cef02d6dfe3
13bee605490dead9
e2e61e093921dff5
1803271a1ffa1710
cee4ebfd241714e4
0416ef20c6e90723
09de01e3efe5ef16
d312ea1be913f115
eff82fe11d0a462e
2b0bf20e1b2d181e
f0e6f0ce33fcc81a
3a2800f9f0df370e
f7bef3d926e6c927
2ae6ec0fdb3711ea
0d0e19c802d5bfff
33141614d7032222
28b1e4eaf5e0e9db
f5cdeffc3fffddd5
ecf40e0f3c21dbf1
2105300b0b051916
d6eff7fa121706e2
0302cde90c5aec04
e0d3d0cf24f2d3fb
13130df0e0e6fc1a
c0ddef033ef4f1da
2113e33fed0b1815
e3ebf9ebe721d40b
f71aecd51c0cf0f8
e6f428df32e7ed2a
f90f5b12e3eb2592
290a22d501dcd803
d000e519f5fa0e01
d410f6e310c30dc4
0b2e0945de05432c
f2fa1bf318fcfdeb
f73301fac3f71bc7
c4e908cdfed30010
0e0cc8f5074dfc04
dab6d6e021f1cff9
14030ffdeddf1a29
acd4fd2424da02ce
4140354ff2ff49c9
f415f90f26d5f7ef
1ffcf713ccf30902
dd192bfa32c7cf10
de1e2c2cd8230101
e52a15093d161dbc
0cfb140e020b24da
161b07f0fd18c9f4
f261f43ae22c1ef9
07e806e8240ba81e
3416df0bd9de1bfd
f605eef8ce1502ce
ff2fedff07361314
f6fbf4f5f2ad021c
2af5f912291a4003
e8e822cd02f438f0
23363442e40045d0
10fffe1b17c5fee2
11fef816c9f11003
e12720ef2ad1cbfa
2017022dc94e051d
e9f50cfc00f2f7d2
f50c53feef0f2103
ee49f7ed31e302fe
2fd83803fb292ce3
e1c82fe410e4deca
1242e93d00052e0b
df272cf0d2e81735
3213d10ad6032814
eecf1acde811da46
f8370cfdf50b04eb
0808dce43f24f2e8
1a402edef50c0c29
08f526f8daf7dd11
23ee0c57f1070aea
2dd2efe6fee3bced
1327fd2bd65bf220
e4fd20ff0aee03e6
f8fd4ff8de011ef8
113cfbff26dc0bf5
4603173701c44002
f91427d8e0e9f500
efffee3cee121205
41fc2db725d9eaf6
e838f802d4134521
fadaeaff1fdc010b
f9020b1e2a120b0b
ec0bedc431cfe1e6
ea1623ebfaed15f3
de3d1ff90bf2fd14
3450ff60fe3d04de
f3fef42e23fbe4dd
331cc83d0225f4eb
fb00e9f410d50105
1918fbe5e61d0a05
ed0a12ea2709c8d9
6614223001b641ef
f31014ede8f8e9f2
d800ea35e6030108
3df81bba2dfef002
0a0af51df3d81ab7
0ccd2ca613edc603
0ffceed6c1e2f8f2
ffdbdefee6fbf3e2
ea12f71cc60de31d
ea033cf7efc4fa03
c9d91bff2628160d
d9bbfad40adf0718
ec260912dc4b2142
c300f311fad3d5c5
3e26220ec501d2d2
c0dd1e153710c700
25e41948e8e7faeb
2df8f014f5d5db10
0d141a1603271ffa
c7e8ebe2fb2dd70c
0ffdf02beaf62abd
06c126d631dfbb09
faed0de6c2e4faec
fef5f5f5e7ebead4
