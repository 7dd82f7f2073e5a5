f5fcdbb102e9ff2d
240b14f5210c021a
9c04ebfcfedff9ef
08d7f63c002802f1
d924f5cb4004c602
e504df0d0e0af208
e5ecf3e01621dc00
101617481d2208fe
e3d2cc06f5eeec1a
101b09e80d4f25d8
f5efeb1811ade4f9
d738f52fcbe832d5
d4e30c00e00fec2c
0ae208f8f71e02fe
0ef502d941e3cdd2
12d02304f61f0e0a
153debce05e4d40c
1e2017050efc11d8
ebbffdfaf4ceec2c
2dfb5d34feed08f2
fbf2e8cf00ffdb0c
01fb11fbeff43fe1
d325121a16c3d9e3
300b00dbfc3025dd
2bcbf6d6ead3000e
43081827c60f200b
e8d30ef42df90814
04eae7130719eb33
c3b9f3c00104c5fb
17f0dd25f421cff7
0602120aeef2f718
11cf2304f7200e09
163deace04e4d40d
1f1f17040efc11d8
eac0fdfaf3ceed2d
e2f71ef4dd2020ff
1714f9110cc40bf9
2df13e0914000be2
dee23fc90ada02fd
30f3ece927fa06df
03edf4fd0dd9ff4d
e321fa3aca05fa0f
c4ddebcafdcd0f12
1f0bfb0cfb1b19f2
2735f9f6f3e8dd13
2107eafce00d3cd5
d7f7c0b7b4f50a07
3433321be9fc4802
dff103c907e1ce11
16f005fefdfb1229
d0f9e70333f8e5e6
e2f81ef3de2020ff
1713f9120ac40bf9
2df03e0814ff0ae2
dde33ec709da02fd
e607fa03041bf6f5
0817e1c91a1c0223
431318f3e8e92a08
f844f8e80222f33d
17170e26cd51fd0f
140ff00aeceece05
0d090debecea4314
b525f3a512dc0bfc
102df417fb290dc5
dce8d8d9f9be0427
312000260bf61d01
e3d1c7f605d4c327
16f8fb09e74638f8
d320f80effe9f2fb
0c231a1a1413ea09
0de9370ae0f104ea
e608fa03041bf6f5
0917e0c91b1c0323
431118f2e8e92b08
fa44f7e80322f43e
14092007e7f01ab9
f6f1d5ff0de8e017
ebf7ec28edfc0d04
0dfbdae942ef2928
22c0f038372325e6
cfe915efeaedf3f5
1ff8420223122131
c8b70ff3dfdef10c
331dfe13250200c9
fa1db8cc2df70c07
161601fedef81819
d1dcbaf0dbd5d81b
1900f7e6d73124eb
fffc08f2dde2e4ec
11f0d710e611380c
081308e034c61215
15092007e6f018b8
f6f1d5000ce7e118
eaf7ec28edfd0e04
0dfbd9e942ed2927
0530de3ed400f8e6
b8ecd9f1eee1e20c
2cc500f923002b1d
e3efe1c4f816c704
ed350c2b0136290a
f52906d9e9f2e3f6
15c8e10a1a18f1ef
f1e8c108fac2f120
0de3e8faf14317f9
e3eee1d80ff90536
32f23212200238d4
01dbe5fdeffb23fd
0002ffe1ddfe060b
d60dd50042d0f2f3
102efa38c0ee1af2
fbfa0313efc5043a
0630df3fd400f7e6
b8eed9f2eee1e20d
2bc400f923002b1c
e3f0e0c5f916c705
19db1645f5fc27ae
f131eae22edcdfea
19141d110dfd19f1
040d18e5f304cf04
f312f530e81b1ed7
e501dd20f6e0f122
31012e03feeb26d4
d1f30c0bf9df040e
0f090404eb3dec0d
b0e2e20521d9f4cb
2304210ad91005f9
bec7f7f10f04fb03
dfb6f22a0d2d01fa
f9fbdbf38fe5e343
f749e118e82411fe
fe07e7f001ef08e1
18db1744f5fc26ae
f232e9e32ddbdfeb
1a131e100cfc19f0
040d18e4f304cf04
1b0cdd1bf62d17cb
db0f18190ee4f9ee
26e6341e184d11f4
b72510d5150ae9cc
fa1f310d1eec04f6
cddeb0d9f70406c8
f2ece507101605e6
04eef2d305e6fb0a
2f0329012eee08e9
dfd100d80dd8e620
db1d1feaed2734c7
d926eaf019e4fe1d
38cffe1208d710e7
de0fe9ce2edbf628
e51304f0e53e0e1e
0fd30106f2e9ca31
1b0bde1cf72d16cb
db1018190ee4f9ee
26e5341d194c11f3
b7270fd5160ae8cc
3c01f10d0a2d26d9
04e510c724f1fc0a
d8d2ff05fd03cb1b
ef26f1ec13d2f4ef
232d2a140c121ac5
a0f2beefededcdfe
2b0f04471b010208
dff1f7ec0c0e05d1
13ff2e1fede413f7
f0f908e1dfdfdd4c
040f0d1bdc38d8ff
f410e7e7e707d21c
06e014c7fa4ce2f6
e7e4fc0df5f8b41a
1d0d0a12f7fb09dc
1318fd1f16bcc019
3c00f10e0b2d25d8
03e50fc624f1fc0a
d7d3ff05fd03cb1c
ef27f1ec12d2f4ef
20f001fc01fc11f1
0716ef04e5def0e5
02130f1b04f506ef
ef0ffed0ffd1c50a
36e7f62024e9fce5
e7d1eac018a30c2b
14154cc8ef2300ef
0a1bfa2905e3213e
09d1021a1a1707e6
c1d8fbe252f5d9d7
060637f3e511e4fd
a9bee2e718fdf7ff
fe0afb25f1f52a06
de280be5d9ccef24
05061917201c280e
010a02e7f2f4b940
20f001fc01fc11f0
0716ef04e5dff0e5
03130f1b04f506ef
ef0ffdd0fed1c60b
f80c2547f6f72fe8
ed04f3ee0cf5e720
131e392520032fea
e229fffec7e8eaff
4a24c91d2d1def10
01ef0db5e7ea162e
250a6d04db0c0afb
c42014fb1be71aef
ff00141d0300ff26
eb23df0bf0c0ee10
f3190c1cba132bcc
ef1bff0feaecc525
17e50301eb4019fc
d8ddee22100dfd07
2e010605f031d2c0
1bfcf504f9f1cdff
f80c2747f6f72ee7
ed04f2ee0cf5e820
141d3a2420032fea
e329fffec7e9eaff
28e90de8131f0e0f
e7e5eceaffe2f7e4
1f0d381e18f20acf
da1cc4f3dec2f201
35cee901e018efaa
f5dff3022f29b80c
09fc6a33fe353408
e01efb0a0fc2fcfa
070a261bdd1b041a
ef1106f5feecd902
df39f5fb1df807de
d3d319c3fbe2e30f
fad10b18062e1fdd
e7fe21e404e7f937
f6d70609050902ce
ced2f205ef152ef2
27e80ce8131f0e0f
e7e6ebeafee2f7e4
1f0d391d18f10acf
db1dc4f5ddc3f201
fa091230252217e7
0bf0eefada222c07
09f721e6321c0bf5
f0f9d50b080e0238
2b031e0c084922d1
e6f5d80b1504bbde
35fd220f0eee1ae8
c8f109bb36cff60b
0a1df30ae7351109
e922e2e40724e1f1
06fa3924051316b9
0208140d14f2033c
ef20e535111dee06
d33219e30ec4fd1b
f60df9e5f812fd30
a42dd0fbf7bfd318
fa091230252116e6
0af0eefbda232c06
09f721e5331b0bf5
f0fad50c080e0338
311c140fe204e6e2
d9f62fecdec9ea1e
eef91644222f03de
331d3af30703ec00
fdd658f510ed2ff3
a51416d915df1c0f
17ee13e6143bfff9
f1ef03e915f1fdec
3b06461bfd2f1f12
e1f6dbeffeedac45
34f21825c5fd1a17
f713c3e5e5f4e2f6
050314ed27170fc2
e4cf0b0df00f050f
0a1c1601080901ea
0621f00618cd0a1f
311b140fe204e6e3
d9f72eebddcaeb1e
edf91744232e02de
341c3af20703ec00
0101fa0d1f103610
e6feeee6f4f10ef6
29070de9050af8ea
18c1df0ff200014b
2f131d0a091bea04
0ac701e3f5df18e6
12fa1720ca1b54bc
d4e9f50408e5e910
3f02200e19410dca
1e1bbeced8d3e9ff
2615fbf1d4e1fbfc
d72408f80114d6fa
02fe0e24e207ddeb
f02b05d7c203dd14
25ad17d9fb2f0bc9
eb27e4d918bbe3f8
0101fa0d1f0f360f
e6ffede6f3f20ef6
29060de9060af8ea
16c1e00ff200034b
54fa0be3161b15ca
fff3dc0edef7ff2d
3409fe25cc1704c3
08e7f1d8feaf0911
02da3115ebff26e4
ca2bc81c0808ca0b
2233080e23f4edfe
ec33e1edc4f7ea18
0a062f0de71d1bf3
d4cce7f0ffd0fcf3
fc1d19f31403ec02
f71a1afffdc316c4
0af81bee05fe280e
cc182add10aadc20
d2eafb1bf8ec1fd7
ef13efb5fc020d21
54f80be2161a14ca
fff3dc0fdef7002d
3508ff25cc1802c3
08e7f0d8fdaf0911
21e90af6283a05fc
d701f0f116d3e025
102f23eb0e36e6e5
d029cc0ad500ff0f
0704231e032434eb
1b01d0a5281b2708
17fdea0d38fd3b10
f3f8e5dae0f5fb0c
29dafee8df1e19f8
d40be0d55d06111a
ded11ef802ff02dc
0905272415bee30f
3bfb0df215fe48e1
ee082402e207fb0c
10151a381931f5de
d9dccae6f8e50608
20e80af5293a05fc
d702f0f215d2e126
112f23ea0f36e5e6
d12acc0bd501ff0f
29b61a1330d009ef
d9e72503e93c0607
e5f117dfd61d1ab7
e905f6f71cc7150f
58121ce31a0affe6
f312bce2f2ddf425
010fd536e51522d7
df34c600f3d1c512
ffe7fdfaf11530d3
cf2c05d9e4c7f610
170d39290d11eefe
f2eae9dff5ce0eeb
1a1b12ebeef600f9
fef816f0ceb5eef4
f9333a0ffb090e15
f416e5f30cf0f623
28b51a122fcf08ef
d9e72502ea3c0607
e4f116ded61d19b7
e905f6f81bc6150f
31270b0102042be3
add908170c27e90e
171de327fa4006fc
c12ca3cdde0c2e17
1af5f3f3082025ec
06f7d00e0ab5f146
f0f2e3260b2905f4
071dfcfc2514fe1b
f3d326f20e2e16d2
1823d5f1faddeed4
1d3520250a1c1118
0719d30cf9f7f200
61f5270cf9ee1606
0008f20adf040f26
f2f312101e240eb4
d9140fd7fcd20b06
32260b0002042ae2
acda09160c26e90e
171de328fc4006fc
c22ea2cfde0c2f17
1cf8212f2322ebec
d809d0f532cded1d
19093a07220c1fea
f306e2b3f2bdf729
e6c01106fcf423f9
0814f70fe6ec0531
132b1301da0decd0
e7d6dde2fcfae4e0
0f12120e0cca00fb
dc0d1f08feddfcf4
03dce513d2f713cf
e9f4dffdd7af4cea
1cf6f6fa0f2a09eb
f2300a091fc6dc1d
12ed08222f0c31d9
bdf6c035dc23d904
1cf7222e2322ebec
d80ad0f631ccee1e
19093a06220c1fea
f406e0b4f1bef829
f6141cf1faf41dc6
e4f6b5cafed3fb08
fef609f62131d3f3
09f7f9fef4d22838
dcfef2191208f0e3
d007fbdb1a15ef15
0deb19dd194643b5
c22d10e8060ef2f5
fa01e82cfffcd90b
e337d1e8f6f8fe14
ed1612291d3b0b0f
d90ee8dbfbd0b424
370720f0e7f6f222
f721d93ddfcde8f7
37fd1a161e0d1fcd
c3f7ec1c1a15e80d
f7141cf1faf41cc5
e4f7b4ccfed3fb08
fef609f62231d3f4
09f7f9fef3d32937
0bc8191e180c162a
e906010806f1f2ec
04ff04f031e7f6e0
0a28d914e8c00824
c3191035f50be1d9
c6f9ef27efe7edf0
3bf30cff1a1310fb
da1bfc0816dfe71e
1cf5ed020345f9fc
e1e7171e2a04f416
20ef2f370c48070d
f41dccc602f5c930
091e13f1d4e9e8d1
e6f1e7b1ed0b0132
0ada220b2d31e4b1
d5f1ca0ee505b507
0ac7191e180c1629
e907010806f1f2ec
04ff04f031e6f5e0
0b28d915e7c10924
2dfd250c0532f7f8
df3f05ff200ffb0a
fd1827310f25ffff
f116d9fec3e90a0b
3008ca1ee317efea
e4091bfc23da2210
ffd133200a01f814
aa2bebcff7fbc31c
341441011c3033d0
fdd0e011f30d030b
f61338ff300130db
f2e0f41b4b01d3ee
f7ddf8001433e7b8
e5120310dcf4ea1d
07fb1be3341fe400
1923e5ddfbf2e538
2cfc250b0632f7f8
e04004ff200efb0a
fd1827301025ffff
f216d9ffc3ea0a0a
30121cfad62b08eb
0a08d201cdddf02e
22d4be10f9dc1228
f414c019b21cad10
1ef71418fd2b0cd5
f43cf9dffcee190a
07d919461818c4de
d3e2eaeb10f8d622
24f003fb0cf5f001
db23f61a00eff707
1df9e6fccd1f17f5
faf8f7f70a091523
06074bf90d15dcf6
f5e0f8c4e6c70317
1cf520fe274b2bcf
1bf3c62ce9f2e810
30111cfad72c08eb
0a08d202cddef12f
21d3be11f8dc1228
f414c01bb21dae12
17d913121925eae0
06cdf9fc08e81829
07d1ed0d321de0e7
e027fc000cf9cc1f
17e51616ffe32ed8
e3edef02d5d50604
440302071929e8e3
070ae421c901fc0c
17ca05ef06232b34
ee0309e113ef4bf9
3cb64ffb2d12f6db
fff1ee0c1b1bfb1e
e1192cede61d331c
d50ff4fe19d7d825
db11392a0d1033bc
cae5e2ccf9effb15
17d814121a24e9e1
05cdf8fc07e81929
06d1ee0d321cdfe7
e128fc000cf9cd20
f7b20c3019efe6d5
bef3f4f4d0fd19f5
05244ed81f1fe6eb
15f6f0e8ddf2cdf3
0b1610f9354120fd
e921ddfe09020e1f
3519fa3ff9071ef4
f0281cf2f7e0d537
172b2ffa0e1e11e2
d627fcfd2fdb2f60
fae504c5d70805e7
fb1cecf2e1f2fa23
20f14217f2141123
0428d004edb91425
0e1608f61dff1e11
d5200cef0d11eb09
f6b20d2f18eee6d5
bef4f3f5d0fe19f4
05234dd71f1ee5ec
14f6efe8ddf3ccf4
0f061e30e70419da
da0fdc17f5d5f3f5
2a11f5f3091ce9cb
f91e101cf0ebdd13
f6e52e1c0e1a14e6
de32e97540b41826
f3d806260a181feb
12f205f7dbd6e512
1bed3ced1901f6ec
f624c4f1bc08e9f1
29f3fb3dfafc0213
cef02ff91119f71c
fb0608f9f032f6e2
c1e0cbe6fa09fc24
faec34181709c8f0
f50ddbdfb0f8ef19
0f061e30e70519da
da0fdc18f4d5f3f5
2b10f5f3091be8cc
f91e101bf0ebdd14
001706d21411e6ce
1f2ef80ed1f1f240
22f43f11f2f003f3
060b04071408eb43
f8c812321afa05ec
e0fc00e5070a15cf
1f182e0de816f9d7
ff18d4f5f8f5fded
2fd7f935302227fb
fcfe23fdbdb3c6fb
34c631ef0206edcc
1af1eb0534dddd20
3ee13ad3fc19e9f1
060bdd0ad6b31504
2c21ff112905100f
c9f9e3e8fe040533
011705d21410e5ce
202df80fd1f2f341
22f33f10f1f102f3
070b04061408ec44
13f338cde81201fa
dff1faf1150cf216
04c41a29fdf8e0da
d81bf9e3f3fe0f32
03f1c8da2b191a0c
07131032f3df0f1b
20e9fa192f1516e2
ec02e515da0d0824
2926201b3004ff18
0b44eb083f2a0cff
1e0039f201360af7
dfc3c4bef9bcda44
2cdb15190a2ce302
11c9dff4f203e91f
18e62b080d3513f7
0f43ee08c9e2ee2a
13f237cce81301fa
def1faf1150cf217
03c41a29fdf8dfdb
d81cf8e3f3ff1032
2420fcfb0e1413f3
f91913d404e714f3
f7e924ca34edf10c
02efd1f000e3e02f
fd0701fdfe340c05
0820fac8c2c8271c
ead5101de21d05ea
e910ec0ec906e0f1
fcdf18cc0ae5e9c4
fff8fee5c2ed2127
19fc02d41114fabb
c90dde11201afeff
faf013f408043afd
c4d3add4f0f4f00f
43dc172ded2919ff
d047d50d09d71150
2420fcfb0f1413f3
fa1913d403e713f3
f7e923ca33ecf10c
01efd1f1ffe3e130
e2d2fa09083803dc
e018d8ebc2e30fed
18e60922fa12e1fe
f416c1eadae1daf1
fa282bdc021a1c01
ce050401ed05102e
ec18160ed91c16dc
3e1bc6f0d6fffe0d
49f0051207113a00
2c06b9fdd2e84f0e
e8d9fefaf62be9d2
f501001c03cfe041
2719f5fb020023e0
c9340efb021b1a20
4ef227f617eeebfe
b416ee13ee09e02a
e1d2fb0a0a3802dc
e119d8ecc2e50fed
17e60a22fa12e1fe
f516c1ebd9e2daf2
2ce1ff2b3017f1d9
2b06241608f8ec2c
23ef171825fdfbd9
1d08e2fc990c2b07
2fcf3312101c46c4
ed2803e203d907fe
fad2170bf441ee04
07f2d9fd02ce0555
0f112d071c20fae9
c3feddf509ece01b
19f5193803120eef
0b0ce815e3151ff1
25ea09e74732f826
d40ce9350921ed23
f204f6f7dcf1f6db
db01ca3326faebea
2be0002b3116f0d9
2b05241508f8ed2d
23ee171825fcfad9
1d08e2fd990e2b06
e0150af32726f0f5
063a1fd8dae626f8
fbd20df813b1fac3
dede05c5f7d9c807
faf915fc211801e6
eae5e90aee0403f4
0d0623f60641f0e2
dd100c15de21052c
0ff6ec1ffe0e01c6
de09f01810f1ecf4
fac326f91bd8f612
bc0ef44913030219
1fff24f0e840f3d2
ff09e5d5d9c0e920
02e458f2171f03f8
d238aed5fde5ed25
e11509f32825f0f6
083a1fd7dae726f7
fad20cf812b0f9c4
dddf03c5f6d9c908
ece701022e00da2d
ce0ee0f3d6ef2d03
1eed2ffd1007f9fb
f213c7e3f7161d04
fbcde9d2f2f308c6
0c0a080b22ccd320
5edc09fdeb1e3ada
071eea02d0f11809
03e9010003fbf810
d8fdece8e804f71c
1cece404040a26ba
1bd4ae2bafeae942
1c02f3120319eefd
0b27b62adff7ee12
10043f140f0de8c2
ed0101d613ad0303
ebe701022effdb2e
ce0fdff3d6f02d02
1eec2ffc1007f9fb
f214c7e4f7161d03
2f0e32f60c2bf1e0
e509e203d9fa0702
e9be0ffa1403dddc
ec04f1e8ef110457
36f23819dde829bc
f82bfe1bfbeeea3a
290b19151b4207ea
0d0f110710f82332
e2d6f9e12a181e26
e603f7e3e4061617
0ef0fdfc2a3ef2f0
ed2731e616f1dc32
032266ddfbe8e10b
ee2bcf25e4ee3303
130a28ee1c110819
0010eed1deebc0d9
2f0d32f50c2bf0e0
e509e204d9fa0701
e8be0ffa1403dcdc
ec04f0e9ef110657
f9aee9303f250a15
fe05ce30010d0d0a
f10347e4dd23bcd4
0cf90afeebd62d0a
33e42a0e0318fdc6
e107040c13d0d5e8
3902fa01fb35d3e5
0e3dfa25cee9d119
f9ff35d5070708ec
fcfcd90c1529fa31
07df1c0141e60705
fa3b0d05dce10a1f
2c133348280b2cfb
03ebfbf5ecf8f013
23ff192126e6f1d3
d41dea0f0ef8032b
f8aeea313f240b15
fe05cf31020d0d0a
f10346e3de24bbd6
0cf80afeead62d09
29c412ecea01d3fa
cd19cae4cbf8f2fd
def823e9294e14fa
e4f5cf19030e0736
f225013bf2fd0ae1
031cfdebd72a0d4c
e1f5092c1c0007f7
d324d3f709d5d127
38c9f80c10f5edd6
f52df5fce52634fa
f6fb12e503ef14fa
ed04d504e9b83019
010efab4ee462bff
092ecafb07ee0c0f
350e1be4302e07fc
f50c1606ccfc021c
27c412ebea01d3fb
ce1acae5cbf9f2fd
def923e82b4d14fa
e4f5cf1a030d0836
e5e525ffebfdf103
0108a3f9d1e90ef6
16cc0206011b3ac2
55f5dc09d6f50007
22c61de33a3cedfc
0a23dcfefdfe03e4
10ec2b1f30e300d7
c712ef0cef00e23b
4a111cfcf1fb0001
2c05060c0309390c
0dfce7faf31509fa
d41a0415ddba2f0c
30d310d22dc90804
d70bf6f403cbf727
1bf8ef1d102403b4
01e7dbf3f8fd053b
e5e525feeafdf203
0108a2fbd1ea0ef6
15cc0206011b38c1
55f4dc09d6f50007
2ded2e08022bf9c6
f502010fe5fe2527
f6ee0cef05e521f2
d308f1e1b0e4e8fd
f8e400f251f0c1f8
e303eb26efb5f9cb
fcca311e0c1310f7
f70f16e4e9d9de5b
28f931f4642cecd7
dd15ef0afaed0515
1f0a110ce8f0f4d1
1832e51812feffe5
fad443132dee0ce1
2f0bff0c09fae30d
35dc00f4d50bd1ef
02dde11c210d101a
2ced2e07032bf8c7
f503010fe4fe2626
f6ee0cef05e520f2
d309f0e1b0e5e8fe
3feb1052101515e3
daf4e3180fdc0e23
eef1101dfd1cfccb
bc49e127ebbb0a32
06e807fa1530f9dd
f42aea1efa2eff20
ee0429edfff80102
f043f5f73ce22127
34ccf1f12d200209
d8e7de0ccd3c0329
df0306fe181d07f7
16eecc0fc7efe01b
f1f81dec18e9e200
0640fffeeee22418
ce0308ee13e427f8
c9e8d7f3ccf61ed5
3eea1251111514e3
daf4e3190edc0f23
edf1101dfe1cfbcb
bd4be227eabb0b32
24eced18051fdcde
f429e0ce13ede917
0dbd14dafae01614
f20cec24bef40d14
4f0f3d0d2ff1ce03
d831dd19d4f6ec28
430014e4ddf70fc8
0bf5072200bd04e1
fde024f812f526e7
f640fcebe0c4f91e
06e4080a0bf8edfa
25eea910c3f40b1e
f3f7fd24e12eee0b
0802fb0fc1e9151a
d3fcf5d62cf9d7b8
effdd8f11016f41e
24ebee18061fdbde
f529dfcf12ecea17
0cbd14d9fae01613
f20ced25bef50d14
fbd012dd5fd52101
111606fce7c9170b
e10ff4f724f025c8
e7170ff3d4c7231e
08ee1df50de4ec12
ffb8c01fd603e717
17f92ae50b2d06ee
0021010c04121c09
35ddfb2916fc00fa
c138e833ffd6d518
f1e118f10d1fe9fa
e3fcc9f742ff4cfd
f3f10ef3f60ee8bb
17facafdf3d20405
2bca00213c070bcf
e72ddaf005110726
fad011dd5ed42100
111606fce6ca170a
e20ff4f724ef24c7
e7170ef3d2c8241e
32f035072130f8e3
15220108ebc11b24
3ff110fd06190900
251b0314dc22111d
24161b28e5fdc0f8
eaeee61cf1191cec
c9f71cd950f208da
ca2bf8d8addc0eea
fd0d2609140d08c3
0d4acff0faf80a1c
faed070516ef01f0
e825fe3208fed132
02f959d82e1303a5
0009f42a0c050e17
1ff5e416e4001c12
f52d0107fdd414e4
32ef3506222ff7e3
15220108eac21c24
3ff010fd06190900
251b0414dd22111d
f0fec818081aec17
e41ae01401fc0230
220043f50ffbd721
f0431efcec111e3e
1c0912181923e9ea
0417bef9eabfe5eb
232433df081720e8
0d1cfc0cdbe1d146
ebeeead61d0606e4
dd15d3e3f0fffa3a
e7e01ce5ed19e9dc
0748efe8fa1cf7fe
0ab82afa0bc9fcf3
00f30739ea090710
26eb14dc5246bf07
f6ead6eaee19151c
f0ffc819081aed18
e41be11401fc0330
22ff43f40efbd822
f2431efcec111f3d
eafa17f5e935ff04
0141e814c31c192a
0aed3016172bf4b8
ee3428d9df0505e8
0de0100312fd0707
fa0ae30a09023231
3fbd08020de5d2c7
fe1724fb181b2815
d3f335c1020119ea
f2f1e4fd19febb24
0bfa1c091b48d3e6
072c0c0ae8cf0901
32104bff47d2f2ef
e82ff42ce2edfae0
0e1222032e1502ed
0de5e82ed9f1ed14
eafb16f4eb35ff04
0241e814c41d1a2a
0aed3015182af3b8
ef3427d8df0504e8
dbf91af83a18d1df
33f4e5c4e7cfec2f
05d624e835f22b0f
ce38f106e7e8f724
e9e2e9e047ffffe2
19ffddf2f20e0d3f
24cc24ff2219c5d9
110be8070aeb16fe
34fa0af0faeaf5e0
e6f006f00d05fad8
f3c31ef130fadee0
b203f818fccc14e8
3ee5f7042d222014
eefde11f0a1f0bf9
cc0a22e9e61effb6
f03be0250326141f
dbfa1af73b17d0e0
33f3e4c4e6cfed30
05d624e735f12b0f
cf39f106e7e8f824
16da09f9001312f1
49f3f7d5d3f7e62c
24d3230403dc05ec
dd1bda11ad290dfc
0c101838f23df7fd
d623e4e606e7eb30
401705e9fa16cbe2
0e26b15dd9d1081d
e902e5e61f1be8f8
1826ecdf111efdf2
0ff60dd204feeb12
cff7153306dc010c
0ef925f03de5e3f6
0e42e41ed30d2418
0bef0b110f0f00c7
2537f009dafb1329
15d909f9001311f1
48f1f6d5d2f8e72c
23d2230302dc04ec
dd1cda12ae2b0dfb
35000adcf3fbf107
2b04f600dcb620f8
06fe10eb03eff304
f406e610d2f20eea
f1b60bf30e3015e7
f3feda3be738dd2d
1a03e606ed0debb1
d73ce722e319f623
0deb2e010c0121c1
350edd08c4dc100e
da032101274308d0
c91ba2fdff1107fc
3801e8e6f207cdfe
0c0bfae3f4140a03
d2b201fc22eff4f3
dc1d00e5cbfd4011
35ff09dcf3fbf107
2b04f600dab720f7
06fe10eb03eff304
f406e711d2f30eea
0c04f1b512edde0b
0806e90d07042126
58c5073a0325d8f6
f514f0f8c313ff45
e1f2f9e81f39faf6
c4defacbb7010101
002b0ff12024dff8
0709e214f411f634
dffa2bf7f9f7e806
184dea33f71f0a11
15f915f60e1310fc
d836dfd2e7e0fe0e
fbec45a6e4f118f6
f936eb16f8df0930
e8e2230e4c0af5e0
0b2c180aff110dfe
0c04efb611edde0c
0805e90d07042226
57c3093a0425d8f7
f614f0f9c4140045
e8f602ff2cfb07fd
fb02d8fae83fec13
e2ba06304e19f3dd
07110628e0090316
2df9f4f72e21dfdd
2836f0d0feee0be5
08ee070304fde9e8
c8efc005e20ade0f
06031d00fc07b809
3600021bc9ca231b
09e41002e91417b9
ed27f043171a0438
0fe037ec1941d2cf
df22db2ffc2a39ff
03ff1ee82b00012c
d81f0a250debd60f
e8f602ff2cfa07fd
fb02d8fae93fec13
e1bb07304e18f3dd
08110728e00a0416
de0bf2d205faebe1
1002d9e607e54309
16e32b2924fef603
c109eb25c2f11f0c
fc1245fb2304efd8
0a32e425ffe2f819
3e13fab42cf900ae
e53bed0ee4d521f5
cd2b09111cf609f5
2b21192effdef32e
14c912020d0e0be9
fa34150b163f3118
f5cc241a17d9252c
f316eaf5d61d090f
17de39df0803e70e
fc140dfee3c6f926
df0bf1d304faeae1
1002d9e606e54308
15e32c2824fef603
c10bec25c2f21f0b
eb1720111df9c9e6
0825d32edce31623
dacc1ee81f0327e3
f514fa231cfc0d1c
d1d413d1fef8ebd8
e212eb20d827fcf3
14ca351e0bf2dae3
fdeafa08c709320d
101f2af9220ecd07
f13517ea0cff3417
0ccb041f25023303
0412d5e806020805
35fff4db2d3c1a16
02dbe715f9d9e418
dde32ad548fe1be0
c540380b15093626
eb1721101df9c8e7
0925d42fdce41722
d9cd1ee71f0326e2
f614fb231cfc0d1b
052b0609d7eb10e4
f114e401da351801
c5dbfef30b16eb22
0610003ac6efe922
35b5fc030ef1e4da
dd391600e713100e
e0c5fb301e37fa17
0605f411f705220d
1ecb31d91a30f50a
1ad5bc01dc0f283b
2be63edd1534ebd7
00f4ec30d3fe10fc
e3d50a0e30ececc6
1b34d0110e13dc1d
1a0c07f32afced24
e2fe081e11e8113c
052b0609d6ec10e3
f215e402db361801
c5dcfef30b16eb22
060f013ac6f0ea23
dee82a05151dc414
e45ad0fcdfe40c1e
13f2c3dbd0dae6f8
1a46ec1cf0e51d10
06ef49bf35250414
0221d1dad01c2d10
10f4291616fa0bf8
eafdf43719dbff19
0ff228f8f80cfce3
02fe0c2fd1ea1058
0412f50c08311c0a
0a0af812d92512da
f5e2fdfe28ce27e0
fff3f20dbf273018
050a01e207eadff3
f742fbeff2ef023f
dee92a04151dc515
e55ad0fddee50c1e
12f2c2dccfdbe6f9
1b46ed1defe51d0f
e8e1e0180e18d324
06e6d42d0c061b3d
f4fa04e817020ae3
f407ddfb21dd1e04
1cd231c108e6e2fe
d41ced1fd5182302
1ce4f2eb02c114dd
f613f806d70e01e1
d8ee33fd1f081d0e
0411121105d7f8e8
d0e2f6eb45e2e2a4
f4f4d11f17eef41b
ebd61bf22ee9011e
03feebf1e9c6122a
1bd336043f38c1c4
e8381df3d31c1024
e7e2e0180f18d425
05e6d52e0c061d3d
f4fa04e8170109e3
f407ddfc21dd1e03
222602062bfcf2eb
f33bd212f2d00e22
2ac2deec25f3fff6
f00914fadc241dfd
20f221f153f3e1ff
0b1a3020e401281d
1ee90fdaf31c36e8
4830e91e12f12818
ffd109b218f0cb1e
f812f3edce10f413
f8fb1604e0edfb04
0d30e612bef3f824
01d040ef380b02e2
fee5a10304211216
f72af00204faf0e5
3021eefb27c62b07
232502062bfbf2eb
f43cd212f1d00e22
29c1deed25f3fff6
f00914f9dd241dfc
09ce0307ff1c06f1
cd37c3270e061900
f2c8f1010df2e7ea
040e1401e6f7010f
3b07f3dc6a1a1d11
1404f0f8d615f71b
b9f333d8fb2aecf6
ff3dfcfd0212f419
f0e61de11e18e352
143eec1de4180c3f
f80d3507f40ff2ee
f945e6f7bbeb32fd
ff0c0bdc1d05d2de
35e4e9f605233226
2c1201c106ceece7
d7030904e7fcff31
08ce0307001c06f1
ce38c4280e0619ff
f1c9f1010df2e6ea
040e1401e6f8010f
26f645bb3f33bfff
0df2060ef0370906
f8000c0e35e30802
fc33c157dc04f71b
21dc23083a2813e6
14f6fbe2e1320b0c
27ce23b90bf8eddd
1cdce929231916fe
fed70f21e721e7fc
e0f6fef0f5f3f20b
fcd1f3fcfa0b04e0
eff6dd0df7272e0f
ddd9e7fd30e2110e
254a2302d5e7121e
06e3ffe4270ccfde
1e24ed0912d03011
26f644b94032bf00
0df2060df1370906
f8000c0e35e20802
fd33c358dc05f81b
2a0913eddf0cf8e7
cff8a7ffd1f516fb
d4ee13fd13d8e8f6
e55818feff111ffd
f6e4eae81d37f209
2a190b07e6200c17
fdd903da360402e2
d536130c16032d1e
fef9f02b0bd5e3e8
e4101a2fcb290302
d5ec1cf7e3e8f700
07d999fdfee3291b
08fbe1c80b1ef0ef
221ccd0bbae21525
e0c912f220012feb
0006d53bc0f518fe
2a0812ede00df7e7
cff9a700d1f616fb
d4ef13fd12d8e8f6
e75918fd00111ffd
ffa909e537fafee6
f60802f608f22322
09f9fd080dffeed7
0532ecfff3142eff
f10b04dfedfe121b
0f02e1d90b16fd09
001643f33e12c813
fd1ef52dbef0164b
12e624eb0512b50e
1bf1fd0de93134fd
ebe823b753cecfcb
fb2f0d10e5f7cf18
06d407e713022fe1
2c0be6fe1fec1e34
3feed5e416021b43
0f1ce216f1e80c00
fea908e537f9fde6
f60802f608f22421
08f9fd080dffedd7
0631ec00f4142efe
18e5f7e6f9f6f0ea
dedff20df3f3f221
efde12e804390607
380e0626d108fe1a
cbe206f115f0ebd3
f3f5070922fc0ef6
010ce9f50dfc2c02
0320e434da02240d
11e729bc4adfd6c3
eb2fee20ddf0eaf5
e003f4eafce39bec
ee38dd0df10b3d14
d32e1d11220b12be
073cda13ea153cf1
0ce4e6271dfae51e
e056beeae002f5e6
17e5f6e6f9f7f0ea
dddff20df3f4f321
eede11e705390707
390d0626d108ff1a
0dfe280722ea101e
3d4019173524fe10
eef11dda0c26c50c
ff29d812cee9040f
ebefd5011a1bd4e0
34fa0916d32a1719
43de11d30714ded3
f80ad8e6f4f12438
00f80c111adff2e3
01f8cd10de1c5c05
e7f21ef71601e7db
21300246b60902f0
28f3f2ced81822d4
0f50fd07f215e4f1
0cfe1cf70605f938
defc0110c40d0918
0cfe280722e9101e
3f3f1a163522fe10
eef11cda0d26c50d
0029d813ceea040f
09ff1319f0f90403
d8fcfd20c91e1113
31f70ce01dfce609
ef250b23e61a1a12
cb031df91e1f09e5
f2f33e312c1c012b
02b81bad3de6db0b
072b0c1ece16fe2a
ea3f1f09f4f60705
411f07e9ff1602ed
1ee91f1c112beb0c
1d3bebddd7e4fb48
d8db05cc2210baf7
f41eee2dc5fa14f6
e2d63ef9ffe4d0d2
f71be91a00f024ee
09ff1319f0f90403
d8fcfe20ca1f1112
31f60bdf1dfce60a
ef260c22e61a1a12
09c9132dfcd7fb1e
eea5dfe4e10a4101
c7e305c82902f404
0d1a1aed212401db
f602200b23021ffb
e7e9e303e712370e
17e0f7f65b3dd2e8
e51def0fd51f2a32
0b011df7e2100517
2b42181cfc0902fa
eee3f6c61cef2bec
0130fb2616f8251a
d7f116c22eebe0d4
ee25e116edeb3323
06d816cd11f8fcda
1d25ff24ddf80b17
07c9142dfbd7fc1e
eca5dee5e10a41ff
c7e403c82901f404
0e1a1aed212300db
0cebf4dee8f8f001
0029280aea0105f5
00de05fd20eafef9
0a06b8e0d73403d5
2313fae4db06d9d4
3407263aee221bf6
eed74ccff5dfe400
30f9fae3d6f0e05b
eefb10de111b06f9
28fcf328bd08e7e2
05e5bf041ef1dce0
f42cdf00dbf1380c
15dc140e291ec6d6
e53ad437edf51f2c
e10402de0220ec1c
ed25d617e3331f0c
0cebf4dee8f9f001
01292909ea0205f5
ffde05fd1fe9fef9
0a06b7e2d83503d5
edce24de0ad6f019
05f8d319ca1722ec
f1e8ca042bf2f0e2
201fd605fd09f0f1
d6cd34b603e40f0a
0c472204e4f3141b
11e6ded10236ea02
fcce0aebbfe0f7fa
f5090be1ecf4b3d6
0b24b6240dec0612
250138f6e7e6facf
07100621ddf91a0c
ffcb1bf304ece5d2
2ce02215c13d231f
19ea050815201401
ed290ffbd11346ef
eccf24dd09d6f019
05f7d41aca1822eb
f0e8ca052bf2f0e2
211ed605fd09f0f2
f00b30fb00eed1f1
e319f003fc030b19
55d9e3ba23df14f7
e3010613f2052c3b
ddf70aece8f4ceef
051ef44ddae90aee
e4022ef9081004e2
270bf5ff0406080b
f627dc194713bdf8
f3d5220705fc2af6
ec9816d33200e8f6
1c0ff8181b1d09e9
07d2260368ea01f4
390cfd1ce4fe1126
ecc427f72601e2fd
0e3bfd110c2adddb
f00b30faffeed1f1
e31af003fc030b19
54d7e2bb22de13f7
e3020613f2052d3a
07e528ef2cedf5e2
ec0a173cfef72f0a
e40ff3e8f9de0107
05fefe31fb02432c
f0ec161728e3b1da
3455f6fc0f1332e9
d3caf5e607f9e8e7
05f0e82efd0012ee
f60ed50135e005ea
ce40b829f10d17f3
66fdfb151de509e9
21080d06e1e0e811
d41a12e209f8ff0e
082cf510f6f5f205
13b02ecd4b13edf5
48f7fff6f3fe14f5
06e528ee2cecf4e2
ec0a183bfef72f09
e50ff2e8f8de0107
05fdff31fb02442b
d6d215d02eec07f3
2e2c07e3ed34fbf6
0ad9ee12f5e004e7
ee091d160df500f4
cf072c0f3803cb22
e12aeb08b4141625
fce3e30316f5bbed
e6f3c32e094516dd
e3e533cbf811dee2
fcdffb1efc0f1340
d6bf17f92526d208
d3faea1ccdddf80d
fb0cf2151b0fdaf5
0a30394eedf7211c
f9fc0fdef6c0f90f
1b1bee25fbe4f7ff
d5d314cf2dec07f3
2f2c06e3ee35fbf6
09d9ee12f5e004e7
ee0a1d160df500f4
002a37f8f3ddec0a
11250afd04092508
02f030ed2102de04
082d1efde5efe80b
fce92603e1020eef
2fd50d25ff3b5afb
2efa060c181103fd
0c040b0df42dc6f0
e8e8f71803eac7f8
1209f302e8d901f4
eae510e02a0f0204
f425020200f04013
2eb81ed00cd8e5b1
233b1625ab203110
cff7fca024dee5ea
0916f53ecbe409f2
012a37f7f2ddec0a
12250afd04092607
02f02fec2102de04
092c1efce4f0e80b
f1ae23cf2df9f7ef
08fe300ff24231ef
e80b25a517f1e8dd
032a080cdc08392e
04f515000bfe02f3
fd20f03ad7f208fb
0c0805ecf63acd22
06361fe1edce001b
ced9fefc18fc0ae6
0cfa1b09ff3425fe
34ecf92721e0f10a
f820fbfeee0723e6
18cb1c92ebed1003
45e0c7fa00071c07
cee815f422fed70d
0fe2fb11e131f830
efaf22cf2df8f7ef
08fe300ff34231ee
e90b23a417f0e7dd
042a080bdd093a2d
05121ce5ed25ebfc
ee33f0f1ce161efa
d427fe0a5e06f0ef
f02afe47d21d11f8
e90beebef4ccd514
222b114eed03f7f9
12c527031417add2
2012ed3ff947030f
08d8140929d2de03
2929f710defb1bd9
f6053a0825f4f3ed
17140df5091108f4
0113db080402d3e5
fc16f911f32d170f
ffb405ea111c3ce9
16e714192fd91a19
05121be4ee25ebfc
ef34f0f1ce171efa
d528fe0a5e04f0ef
f02a0047d31e11f8
ffc6d5f8e41e03fb
1b12fbe02728210e
d2db04ccfbf5fd1e
2a04ca1fecff0c0e
1fdde2f306ffc5ee
f6ed13ecf5fae60d
04c3ebc01df8b7d8
f4d32d22ae2c1310
ce1e06e4142df4f7
fd30ef16f205f9ff
08e909e512e6a7e9
222ddbfcd80a24f9
f3f35dbc30cd2f1d
04fddff1ebfcf606
f9f103e823f2e3f2
0e1f121aef2d35ed
fec6d4f8e51e03fb
1b11fae02827210e
d1dc03ccfbf5fe1e
2a03ca20ecff0c0e
1fcf05f43f06da04
06ffed2009220ce7
22d903fd1bf7de27
2b2406099f23413c
fce513ffed0eebe4
f40dcb151d39fd0e
100913d52be706e3
0cd30c26fc4df5fb
dac4eaf0c200eeef
2c211422ea01f5c5
eee41cd754fbf3fc
112bfc08eb1510e4
e032f4fcff01e7f7
1035db2200132917
e608f6172131fed6
110f1d35f6de480a
1fcf05f43f05da05
06ffee2109210ce7
22d803fd1af7df28
2c230609a025423b
ead6fbedfff5a9d6
ff18e715fe13dfe2
f8d9f0f83a03cd04
d7fa1029dfe71b0d
ea34e612340f24e9
03033326f30af4f1
cfda0d0213f9c518
0c31e112073a2733
d5dc25aa14ccf412
0b06122acd2303f7
1525f6e5ffc2e128
033cfb280220323f
b7da25f90207ea1a
dee30113fff411f0
f8d02a16fc18f1d6
1d12ef06d6f4ff0c
e9d6fbedfff5a9d8
0018e816ff13dee3
f7d9eff83a02ce05
d7fb1128dfe71c0d
12f511fa1522ff11
f51d26eec31a10ed
d3e0dfcc2f29d6f4
ce04e42c05040d14
c4c604e3dad9cf16
2c1cf713343d1d2b
fde31508e338d3f4
e6e4d20cd41d2d29
dafffbf90afbea37
24fd0d34fcfaf6e4
29f521d7fef400f6
0e0e01e1cae3fd18
e4fa0beb31b3fe0b
26080138ec03292a
e6d1e3e60fd8e50c
0b18fe17b9460b0a
12f511fa1621ff11
f61d26edc31b10ed
d2e1decd3028d5f5
ce05e52d05040e14
04d9f2ef08ebe018
f931f355ed0fc50c
f8f8221a0de9eedb
de4a2716d81602da
0a09fcf933f2d30b
1c51e214061a5ff3
e1de04e009dd0c21
4923f927fbee001e
c5f3fa082003d408
edf8fa31e5392e10
061dfcf51aeafb04
e6de0516dee74f26
e0fdf5052a0c01e0
2203f32aebe4fef7
07fb3cebddc911df
33fe2a0314043aef
03d9f1ef08ebe118
fa32f455ed0fc50d
f7f823190de9eddb
e04b2715d91701da
ef02dfee16e2e728
22faed0dc71e284d
160627d145f60908
e614cdd7101d13e6
d2f3030c04e9eef3
f819fff504312a12
f9cbeddefe42b6f2
0d4a1ff4fb2019fe
ec14d90c31c0fa01
ebf4de2ef81dfdfd
b8e4fd05fa11df05
0dee062cec0d04d7
e0baeee10627c1fb
0716d535f42202ea
fffc20c11d0ef7de
1e092f4efb06f111
ef02deee16e1e829
22f9ed0dc81f294c
160626d044f50908
e714ccd8111d12e5
f8d03fc0cac706ea
26192c4efcea16f0
f2d801ce3606cee4
370b030a09193d02
e9e2f420f903c002
06370f2304ea1b18
fff938ee3bb8d50c
0f1ff305c40dfbe7
cbe1e9bc0601ddf7
fe06fd12f921fb09
d4d028d726fbf350
050005eff31c1236
4af0f9f11dee07f7
01de2208d704220d
df2c07fd0aeb0f0f
03ed14e1fe0205fe
f7d03ebfc9c806ea
26182d4dfbea16ef
f1d800cd3605cee5
370a030a09183d01
e82029fadbd61ff2
2cd9d6f10ff1f6e2
04e1e80cf2e205eb
20fe1ffb1afe21e9
03fc08043d1adad3
2e0d0d0b0e051910
faefcfcc4be100f3
f7f9143ce4fd3bc5
dced0bf924bac6f0
ea2df617fe2d162b
f9cb28d3f900c311
31231c16b9f815fd
170cf3fbfbe4f228
110e003010e1f7fd
e9e0fdf041cde9f0
0c46dc4cda1025fc
e82129f9dbd71ff2
2bd9d6f20ff1f5e2
04e1e80cf1e205eb
20fe1ffa1afd20e8
c412d2d62a1709fa
e01f1214ef11f802
f02827dd39ede615
202ce5040e3b13e7
efaf1ed9dee1dc0a
fdff0136230cfa0d
1e03e709080cf1f6
e514db1cf34348db
d9e300e7e410ebfb
f50b3bf4db21e20c
03eb26fd3803cffe
161c0e19eee80be8
cbfb30042ef2d924
2f31292cf60d5f23
ec0a17e124c502de
29f32c09fdfa061d
c513d2d72b1609fa
e01f1314ef11f802
f12927dd38ece716
202ce5050f3b13e6
c60812e803efe2d7
291b1627eb0f25fc
22acd0edecfff6e2
e533ef1e13e94115
c8f1ffe30fd7eb22
151213fefbf23b35
e8c502ff0be309eb
0fe5e12eddfa10c9
091af2c727e2f52b
250b054df52c09c4
e8e3121c18da1700
0903f408b72d1010
ffdf13d7d1e8cbfb
09e0f2c8d0042301
0115bce4e70beb12
1809e116cc0def0c
c60911e703efe1d7
291a1727ec1025fc
21abcfeeecfff5e2
e634ef1e12e84113
edd8fe0638fd0ad8
0fc23ffac1e017f4
b0e8edc037e1db14
0504181104110e1d
16ee00cbc3fdf109
031cfcf5db1522ee
1dea201106d4efc9
2306092b38073f0f
d7d1160e11f7e2ea
22fcea35dc2af2ff
05121a0211dfe229
fa381041ec18fbe0
e9ec32cd0cd2e2dd
4a0a05320002e4e0
eff6f90609f5e11e
e11226fef6fa42e4
ecd9fe0638fc09d8
0ec23ff9c1e117f3
afeaebc036e0db15
0504181104110f1d
d4ea15b6fee2c023
28bf23ede6f92b2b
f5f60bbd12e10ef4
fd18132cf40e1c2c
d1f9e7e521e2cf04
2d25f113fb1d2403
06cdbc1d4415f70a
f31814e7291323f5
091008da0a16ff20
21ffeb27e404f40d
f4befd0b150310f6
303ac935de181a07
e72ffd0926e51138
032e16fe212837ef
2ef6f3f6e2c7f408
20eedb3aec0a2102
d3ea14b5fde2c124
27be23ece6fa2c2a
f4f60abd12e00df4
fd18142cf40e1d2b
d1e9d7d434e90efe
25c2f41fef1f09ff
f716e6cdf0d5dfff
3f0de5f9e61c0dc6
f7e6dbcf1af9001a
2b1ef0d7b8141ffd
e6cff803f7d1fbfc
2c08123b05241fdd
f80009fc06320cef
f50aedf6fae938e1
1e13fde2c3cce2dd
150be638f1ee3a28
030619e247e8e4df
10254636fb082911
fbbf29f3ea0c0717
f42217e5f0361ce8
d1ead6d534e80efe
24c2f51ff02009ff
f816e5ceefd5df00
3f0ce5f9e71c0cc6
f2ebe7fe0ff0ad38
f41d2e171c091d05
e015f70d15d9f2ef
2a28ed4ce31a270e
1dfaee99eecbdd06
f52b07eb09d82905
05fd19ee2adfee0a
3a0e1f05bbde1adb
cbc6e30f37e803e1
0a2d042eed2ceb0e
f703150a050ff407
03ebf7231e42f0ef
fd05171cfad723ea
232d0627f60324d5
03150a0017f9dc0b
4bd3f84507032515
f1ebe7fe0eefae3a
f41d2e161c081d04
e016f70d15d9f2ef
2b27ef4ce31a270d
0104d6eb0a11142b
1b323321e612f0f2
2cbd1cce1ae9e9f3
37ec080511261f33
ef03f6f0e91fcdfa
2cbf05efe5fc09f9
db09102902e0e439
1d090615e83e1315
a90ff5df23f9db06
e432cc27d4e71915
d3dc0ce5eeeff42f
1f182135f2110109
0cf10eb716d1c20c
1942f8070305ecfd
ef06db081ec9ca17
d1f1ff0f13261e12
0104d5ec0a11152b
1c323320e713f0f2
2bbc1bcd1ae8e9f4
36eb080412262033
f0c0f01f21fbcf0c
13250441e926f8fe
e22301dc12e1fbef
f4ffda3b202f1ce7
ead0ebc8f7d2d5ca
22fa0201dd1536e7
f82609f8dc26e3d4
11141b580514040f
0105e9fa0813e8f7
1d27f9021118f70b
e0d8f61d0f070021
2bdb080cef32fc31
dde1f2bd38e9d260
0c19eb24da4229e0
f60e001c1606e3f2
f90320e7f9f2f9b9
efc1f12020facf0d
14250541ea27f8ff
e22400dc11e0fbef
f4ffdb3c212e1be7
e4fe19061d17fa08
db221603f714e602
f0e1dbaff8a6c723
1e12f134e12f1ad9
2437fd0bf3d8ec3c
01e4ff0b07223709
f3ec1deef511f000
1c2df7e712f24515
cffaf2d321150fe6
0b182508eb2e31fa
08b7e3f24f0de6f5
30f7eb260e1509f7
ed02fdd4f01615f6
421634daf72d24fc
c3f214d81af6fc28
04dc112ff6340b1c
e4ff19061d17fa08
dc221602f714e603
f0e1dab0f6a6c824
1f11f234e22f19d9
1518d6e3f7f1fff9
23ec261b0af3e9db
d30929110dd7df25
14100357d928fad9
dcdf1cbc38f6e302
0a021633dd17f4de
02fbe82417d7dcdb
fc2b0e02cbdf2404
f8ceafe0cd85a423
0f00d41c061ef8f3
e0e40dff131bcde7
1aeef50804fd2822
e81c00f505c51202
101fed22fd082af2
e1f5ecfbe90bfb00
1c1e11f4f8fb16ff
1518d6e4f7f1fff9
22eb261a0af2e8dc
d30a29100cd6e026
15100557da29f9d9
f5e2ecd6f8cbf1f8
1bf7ed0126291605
0d081ffb2017e4d5
0e2bdaff33132708
c600efc61fd1173b
0908fafae81b06f0
e9e0ffd2ed0a011d
1c271d39fc1904ca
fbfaff1153ead52d
0ee9fc3424e924f3
d801cfeb02dfe9e4
130301441c2151d2
d0fd0fe6fcd1eef7
170f0ae9d4c114fd
0bf3aef938e4f7c7
08f512eacf30faf5
f4e2ebd6f7ccf0f8
1bf6ed0227281605
0d081ffb2017e3d5
0f2bdaff34122707
b9281ac6fefcf905
261f3f22320a0518
d4ea02d5f9f20c26
fa0abe271b0b3835
1b2c02040cfce519
0b222dfdc31405f3
1cf9fd0c1cc7bb0b
3015d30cebf3260d
f5f4032a0ec3cd03
fcff2747ff112009
f6f3e1db0eee1907
3305320b27ff38ca
bff6dffc3ab51416
ea0af7060124faf9
09ebfee71ef4e0ff
39140c1ff1f0fad4
ba2918c5fefcf905
271e3f2132090518
d4eb01d5f9f20d26
fa0abf281c0b3934
e4f0fcdf12e71fc6
da1af8081b4219f9
dc20f1f109f1ab42
3eecfef20e0a21e2
f01221fb0cf0e71b
40f42315f7130fea
e4efdb07f1cbc4e9
1500df0afa03ce18
f0bff1d8df13e71b
110a08f4e3162903
19f50905000c0401
52240835d510db08
f9fcfbf21701020f
3cfd2b2cf03b00fb
121de6cb08faa340
d62f1c2edc251c0e
e4f0fbdf11e71dc6
db1bf8081d4218f8
dc21f1f109f1ad44
3eebfef20e0a20e1
e502d7f8de14e10d
00e3093f0b0e02e9
02de19020bdebd18
ff46052ee60a0126
b2f60f01e31105fb
fd2cfd30fe17f30b
110001f31af01707
39f71e07cf16341f
efe4ccf5240ae73c
0608d605efdff9dd
c912cf0dffe8f92d
32cbf40927421ad4
f708fec0fdd1f6f6
1916e61cf4144412
0700b6e52bb41124
150c0af5ff2e4c19
e503d7f9de15e10e
00e30a3f0b0e02e9
01de19020bdebd19
0146052ee70a0226
1509fdd305d5e81f
fbe433030b57f0ed
fddf1f1b43d0f303
070b270afd0c320a
e4e000c203d6fa01
56ef29e9f61308f1
d803e3d410efeb4f
1f1aea090831240f
cf171a1a0222e820
2204d805e01119fb
1e03b7eff7f50de0
ee2d0fefeff023ed
d7093bf1f919de14
15f5210bfc183704
ed0cee8e05f0f207
233c25321c0cec0c
1508fcd304d5e920
fbe434020c57f0ed
fddf201b42cff303
070b2709fe0c3209
ed21b5ede6eff5de
de03eafcf31608b7
f813ec112806f20e
fdfd082c09290dee
d4130dacfbed0519
17f61b0dc2f6fa07
03fbf70715dbdfe3
2d300b29f22426e0
0517fb1c09c1d7fc
1d230831f43ff811
bbeaf6ea14fd0b5e
454d0c190ee80dfb
c82d20eae1edd722
eb3a0ed11a1216e7
f1fdf4d712ece9f9
0ff317210a053f37
ed21b4eee6f0f4de
de03eafdf31607b6
f913ec122806f20f
fdfd092c0a290ded
0521f8d4f1ea08d9
03142723e6fc13eb
e6f31ec00ed7f62e
f2e81cddf51a21d3
bee8132e23c8de02
110aaffe0a010307
e4b9feeac318ec19
f82031f5fa061fb9
cffed7dd26bd06eb
39f71e1d321324f6
edcbd7e310d2e408
03dc062efd220eed
d335e013fa0b051e
07f7ec3408fc31f4
f917e9f12dd116e6
1a241c19e2053012
0621f7d4f1eb07d8
04142822e6fd12ea
e5f31cbf0dd7f72e
f1e81cddf51a20d2
df25c0eeddc5c905
05fc121bcf2319e8
f8edffed4b03f1f1
152e2600f2211cd2
d4fabee707fbce06
e8f6dd2002e70713
fff00bf4dfe70f02
23fbf3c8e62840f9
c2f224fbf4190246
1fe427034c130005
c6231ced151ff0e2
f1042427eb1eecc3
cfebe3cb27d0001b
fe14fc2efb260410
d9ebd3e605cfcaf5
f010ed0a2821fcde
e025bfefdcc6c906
05fc131bd02419e8
f8eeffed4b02f0f1
152e26fff3211bd1
d41008eaf4c9020e
f8dd252b1b1b111f
f214e4f82020e3ff
12edfe18071625dc
e4d9d1db0f01e128
631500eff4e25508
fed9ea0714ede30d
06095006ef2ff0eb
080e10f5ec17f3f9
3bea01ef071d1403
e5efe6db0df4d510
29ea0029de3cc7ec
36d2dfcef8e71309
fd17e21f193d21b3
c2c90ae80bc0dbdf
05d0f4eafcfcf7e0
d51108eaf3c9030e
f7de252b1c1a121f
f314e3f82020e300
11edfe18071624db
150fddf514efc10a
08260f1de903261c
caf1f0df03badffd
10273f29280b10d2
d3f029b5041d0000
0d021522f2fff415
f44dde1021f1de48
143dee27d90206d9
f71f0304f4e1bf20
2d1ae32bea211b18
e1d8ea271cb53804
25ddf8ed0f3127f7
e215dc37f6ddfe10
fc11241af4ff1013
effff3c9dce7002b
12de0d0c2bfef9e5
150fddf613efc20c
09260f1de904271b
c9f2f0df02badffd
11264028280a0fd2
e32af903dff6d10a
2f20f5f5ea200804
cfe9daf0f80321ec
39de351c1d0dd101
d7f0eedd2004ba20
0e141106d44b50ef
d211d8dcd5cdfd22
06020701280efafc
0837043936c5e61f
15f3f7200f360ced
04d5f6e52ff1c71b
e5ebf53af71a07d9
d9c3cbd8020bd7e1
00f80a36e103e1eb
e8e01304f9fae5e4
00f8120022fafabf
e42bf903dff7d10b
301ff5f5eb210804
cfeadaf1f80320eb
38dd351b1d0cd102
2513e3cceb08e92a
fce90bfd13fe1ff3
f1fd0beef6e7e217
e40b11e92d0616f2
e8d904dcfdc8cb11
0204ee01d94a05f9
d2e8f7e906e5fc3b
e9134d001d18f823
edf5c3e7e7170be0
27091540e21d19d4
c221fbe025f7d417
2cc508df02d6ff20
f6fee9c240c6f0e1
33160deb0e2a19d0
e50809ddd8df2014
5710f7efce1b19d5
2613e2cdec08ea2b
fce90bfc13fd1ff3
f0fe0beef6e8e318
e40b11e92d0515f2
f00dfbf023ece134
1b1219f4f815eed4
cd02d6e703e0d536
191a0d0d13120600
18e7fa06f5d310e9
ff07e003ff36e80b
efe9dfe6fed4a0fa
14a9d3eb1234ffcc
a20ced03fdc2d8ff
fe144b45002309ea
d5fef8ea071ee2fb
0f040d2e1b0b36eb
d314a2e72ae0291e
0c0af0e3f4050f25
ecfd14ee0729f40c
e9040a331ae407e5
f10efaf023ebe234
1b1219f4f915edd4
cd03d5e803e0d636
1a190d0d14120600
b30420f5f8fb0b0c
06e0fc1b06150fb9
d8120af205d68bf2
fc1b2a160cfe13ed
18ea013cd7fa01f2
2d030e2718d516c9
e8fcb4cc14f8fa08
23022c091d3122f9
1210ebe917e90117
093a0e1fe5334f12
e9f9f80af2d30104
04fd0803f81af9b5
171ced0113203501
590b38110842f1e2
e7ff05dc25d9ebef
1adaf21501200c04
b30620f4f8fc0c0c
05e0fd1c07150db9
d8120af204d68bf5
fc1b2b150cfd13ec
