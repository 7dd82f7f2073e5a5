12d22e142d1dfab5
fe16e438f0eb2811
10f251fb0d3407d9
d503eecdd3040904
24e10ce10be8e0dc
0649b706be3025be
07e1f20edf10ee07
e8fdfaeee0051f1b
fbfc12e71507efd7
e5fcfcf31111b037
cdc4fe4213230fd6
da030639e4deee0b
e4ff1cd43f12e5fe
fcf6cb05e9fbe600
0703f4d0e712f3d5
130ed1f6fbf2fb0e
07be5041252407ef
211bf4f6e1fdfa26
2c220adbf82ddfea
061bd229021d3929
1eebcdcada04d510
141ae210f6fbdf2a
08d11d10472cdbe3
d9fd3f032d22082b
3eda0ae827ec13ec
f90804e8c8d7e830
1e032dfd1f19e3ec
032cecf005e9fce2
030e41e514f2ed09
1c17f325af0b08ee
10ee16ef140315cb
140dd0f8fbf2fc0e
05bd523e262306ee
221af4f7e1fefc26
2d2108dbf92ddeec
f729dc2a06040903
cb0d040c171212ee
d5e8f11edabe1c40
16e5333c262700dc
c4ff1f4ef40c2f11
18fd1f060d22ecce
fa03d309f11105fb
0beb22ef19f3ff10
1916fcfafe343e2e
e6e519feff07f3b9
c460c102f5efc30e
fadb042e1702f6f8
1c26d3fc8bfb0803
f3fa18f5e9060cef
0a040e2feadf16f4
2fe8e5e402f90105
f829dd2b06040903
cb0f040c171111ee
d4eaf21ed8bf1e3f
15e4353b2826ffdc
cd250943e109cb1f
1b1b0ed006f12fed
ec33c8f7ede800ee
fae80a072117d5d1
362fdf3719082010
25e513f7e9f1c1da
ff1fe90eedca1c1f
030834344cf4edd0
e81af00901ef1c18
e4ee0beb380002e9
e628030614ef063c
200dde1f1d01d922
1403d2d5d1e9da03
d8ea06dae033ddeb
f737d301df25101d
1d1114eb44fc1926
ce270b42e20acc21
1c1a0dcf05f12eeb
ee33c8f9ece9ffee
f9e80a072216d3d3
280cd0d6cccbf215
ddea16e433081631
ca04e11dcfe80919
02e731d8541ec9d0
1827ca060316210f
fdfc12132a130b0c
09350cedfa0a2c2e
ffe8cfcd1cf4f4d2
ee05daf3e7dedb24
12f90dec2cfcaa01
e80fde043fece501
ecf11edadd03d1f2
ca24fc2df501f805
1607f714fad303e4
e91a1611e316cb05
0cd42f050416cfbd
280aced7cacdf215
ddec15e334061830
cb05e21eceea0a19
01e72fd6551bc8d2
df2ce1effcfcfa1e
0a011902ead4af15
021603f106e8fdf0
ef2a01ddf4031bbb
f42509cad6e60f0f
2edfee041d12d1f8
e002baf6c801f41b
16e9ecdc2beacae9
fd41ef15d9142027
1be2260c361918eb
00e2ec080818f839
f10f07fd12f21206
0128c22b04f601f3
cbc127d81514d7fd
24edf10ad9ebde41
12b809a32034df0f
e12de0f0fcfcfb1e
0a011901e8d4b017
021602f105e8fcf0
f12b00ddf50318ba
eb21de01e3f31df7
0bfa2ef42ad611e3
e718e916fb33e91a
1ac6d3f1284317fa
fc1ff22911fb4533
e82df4e4fd1712e7
023cd1faef25f008
20edee1316f012d7
180efe23d9fcd9fe
f1e01815440ff7d9
fb01c814e1b2eefb
02050bdaf0f4e4e1
f404ef2be1d93517
daf5f80c44f3d107
f74fd3033520272f
18fb2c0d191bac1a
ed22de02e3f41df6
0bfa2ef229d510e3
e719ea17fd34ea1b
18c5d3f32a4216f9
030af623d6f3001a
f6e10f1811051927
043eeacddbfa1b19
e202480835ffebd4
e3200b013c083e1b
10efe401eb2d150b
0a0bd230f9f8e723
f7fbd3f622e015ed
f6fced2bf9f21b3b
4dc551e1f615f1f4
05c6d8d80e171742
1abc1bcf41ebf00a
0b10e604d408fa05
eccf18f5201af6f6
f80e1139edf53bf5
f2ebf4e04ffae0f2
030af823d5f5011a
f4e1101811051a26
063de9cedbfc1c18
e203490535feead5
f945ec3510020aeb
13eb22f43f0b07f9
eee2ff37f8e319f2
f5d201fa27faf3ec
350506dcbbe7d943
0bc5110b1e00eaee
e42ec5edf6f1ee00
edde1e0506effec3
e426eafc00ebfa33
e7e8dcf430d3ab30
ddfa092025ce4033
fdf513d6120021e1
e1e0e229e61f0000
edf9f6d305f9d8c9
01f0f1f1f40d45fb
f7c94afb3108120e
fc45ee35100209eb
13eb22f3400907f9
ede30137f6e318f1
f3d200fa27f9f2ed
44f1f20c09ef11e6
1bea3b053613eefe
ec070604f401210a
09ed16ee191cd9df
f40fc3f6011c2413
0bc00dbbf3e916f6
d114eeecdb21f3ef
fdeb32f60111a309
f8f6fffad000f523
f4f466ecfb01f0ea
db1a10f3dbfa1015
39e5bbeb0be70ed1
3e600bdee6e0fa0d
fed504c8092ce8f9
1cf3f337c318011b
e003f9d529f603c4
44eff20c08ee10e6
1ae93b033711eeff
ed080603f4012108
09ec16ed1a1bd8e0
e217f51cece52d25
0cf50edee20be91a
fd24eec4d8d82000
27e1f2de5afb47b8
01fd130ee117fb18
e6f7ffeb31f1f4b9
02150bf9171fdce8
d0d70ae53607ddfb
f51ef30413000411
0cd634f9420ee2bc
d4f00712f31211b7
0cfbfbd9d9eb090d
fc20c81ef6023742
d9ea38da28f8dde0
022ac706f4f606f6
d5fa0bff1516c406
e318f61cebe62e24
0cf50ddee20cea1b
fe24ecc5d7d920fe
26dff1df5af845b6
e011f7f5e2001327
27c02bdf392ecd01
2b3c1d08f8f4e949
f1bff8cd4401f500
e91ed027fb060cea
e5d5fcf0e9ed091d
fefbd5e9171a0d00
f0092319071812c1
0828efece62132f5
e8fd08c2043ff004
f2e3bd10f3f9233a
0af6ce04f3e1f4db
d236e60bb63d1409
f60618cd18e5d3cf
f204ec14e1eefbe1
d406ecef2d17f100
e112f7f6e2011427
25bf2ade3b2ccd03
2d3b1d07f7f4eb49
eec0f6cd44fef500
2109e3ff003d2a0f
0edef3fe150ccbf9
0b210fd8062ddb13
eaf70ff72907f4fc
f8219b2de9332b08
2d1607ea31d8e8e4
faf9070aeffd091e
feeae7da130826f5
111eeb11de090d33
bbd709b3fe04e9e1
2136f1e6efdd341e
1cda01c9182607f9
a82e0440ef1514fd
d0e344f3400f0e16
2108e300033d2a0e
0dddf3fe160bcafb
0c200ed7072ddc14
e9f80ff72a06f3fc
ee17002eef29ea0b
10fc320afff4eafc
1d3804ecf5e3f714
03c81e0b100ff3f5
1628f128cf17cf0f
f00304dc340edafd
fedec33cd91213e8
e900f9061824feca
dd1136cec2f31dfd
fcea06eb1dfac5bf
f23802561efa432a
ef07eef8ff2ae8e5
0964e124f53926e5
36131b1408f918d8
27f8d113020b30f1
e9e316e231eef811
ef18022ef12aea0b
10fb3208fef4eafd
1f3703ebf4e3f814
01c81e0a110ef2f6
05ef29ead318e91f
e8f11bc3f7f020c9
1dfde1f1cc26fc09
12d1ebcafc07e5bd
061f02e2e52f1a0a
e0e912071adab720
e034f022d3060bf6
04edefed42ec0f02
f329e4ef1cfd0ced
15ea1e01da0cc8d4
fd15e247e2030f13
2aeaeec5f11aeafe
f0eaec1df0070b21
e30724f85312f418
353fe505d1010625
e4e61ee5f54fb519
05ee28e8d419ea20
e8f219c2f7f01ec8
1cfce0f2cd28fc09
10d1eacbfc07e3be
f32cd7f0e01fe4f6
d5e50df2ed15e604
16080b1ed714fb06
35fd51f7e219d510
3d0a0afd01fb0f0c
f4fc0b090fe7feca
18090a23ca0f2327
dee80ae115fdca48
08e6072009d7080c
1a10f719371410f0
08fc0407f7101c0c
13a41ccb1423d607
192fdb16d8152c51
e8a304df3ce1ef0b
bc1bfb43e21a1e48
0b0e03fe08e30dff
f52cd7f1e221e3f7
d4e70cf2ee15e605
16070c1dd816fb06
35fb50f4e31ad512
04eff5171cf90a26
10fce9eb0eea25f4
23fde60b32fdfe09
122e12ce29f9f6e6
2c28e207c6253016
1e02eae85df5f4f9
06f8df24d7f22518
099ffefdfe0f0c2d
d227eafcfef12de7
d8d10edd2ceadf0e
0e071e16fc180016
c1be00c921f4c9f2
f31efb1eeddb18e3
17f605402d04f6b7
1c18d9f310422135
f9db2acc1c17e913
04eff5181cf80b26
10fbe9ec0de925f3
23fce60c32fbff09
142d11cd29f8f5e6
1c2e121b14fd1425
020e1cd016dbd019
4dfbf053e223f520
1fda04f513c9cc16
f80d0b08dfff1ced
ef0929ca22a8f8d2
1b27f607f90edcfc
ebed3d080822f2f6
e5001a08eae21304
f3b100a81c1cde17
2d0cfcdc20fe1425
e3d80411220bf5d1
ff03f9e5def9f82c
29e7162726dfdafc
f41eee36f91323e4
23f9ffdd3c40e8ee
1e2d131b14fd1624
030e1acf14dad11b
4df8f354e324f621
1dd903f511c9cd18
4d0bfee8e00b19fa
0617b4c125151110
f324f0371f12ee26
1fd1f9e336e9ff0e
0b16b6f9c517360a
e9fbf11409f6dde1
08f70208c00739eb
17d11eef3014a9e8
2834f00b091019fc
33f715f7e5eb24c5
1527f105e205143b
130827e6f5faf70d
0d17f1ee02ea330a
f4fc37ad3bed0ad4
0624232aeffe10d8
d4e6fde7f3eefc0e
4d09fde8e10c18f9
0617b1c42514120f
f424f2372011f027
1dd0f8e336e7ff0f
1bfbebdefb2bfd11
f9d6311710fbead8
f1f1217fe80f1916
0ef40ce80ae7f5d7
041b0925d5e1efff
e9ec0da33902ead6
2a08cd37f21f0ae9
f9dffefbfc0edff4
161df9e7f11d1258
260cf8fd1fe3d80d
1114c30fe6d926e2
c9fde2250c07e1fd
ff30f130f114f6f4
eecfd9f20201b602
e02b010ff2fbf0d6
fcf81a221fe3e40c
1bfaeadffd2bfe11
f7d7311510fae8d9
f0f2267fe90f1915
0ef40be809e7f3d8
f22dea14f3fae6fe
02edefd61d15e5e3
0330173c02eb0f0e
bce2fef4eebe04d6
2afed01500030eed
d4df00f9eb1bbbff
1202040ae11a3f19
fe1635f12bfaf337
df46e923e7212825
e60112f031ef020a
e607c3fff2f8dc28
14e913f228ee0006
bf0033e6de1a1702
d3ede8ca0338cefe
fa361125dc113fd8
c4140b041abbfcc9
f32deb15f3fae6ff
02edeed71d14e4e4
0430193b01eb100e
bbe4fdf4ecbf02d5
030cda18fae90af6
0c0439e8f6d1f413
18fe332b0f0a1c0d
c2e610e70313fb18
3cede341ccf70e12
ffd01be51cf60f1e
f81df205f6f6680d
5c1f0c0525c700da
0820e73006e928fd
d60f2fef0ae0d6d4
f30bfc23dfec3900
deebeb2226fbebf8
f6450614fa0718f8
0bbc05ca24fcf3eb
0d1227f9e61fd5f6
caddcb182bc9f7ce
030bdb1af9ea0af5
0c0438e6f4d1f513
18fe34290f0a1c0c
c1e80fe70413fc18
023ae6f8e8300d04
eae5ccbb00f6cdc5
e70dfa39ea33270e
0a20fbfc3e1f0df9
1605eb23ede4fb0c
fff318f8322cc925
2b2ffe2adfe601ce
0d1e09f6fc1ac7f9
26211213e816d5f6
10d8251614d3f5d0
f9151205df3703f1
fbdd06ef0c01cae2
4537d508150e4f24
e1ee2de025d11009
eef23b4a1e1321ec
e9ff161b07f5fbf2
043ae6f9e9310d03
e9e6cabd00f6cbc7
e80efc39eb34270c
0b20fbfc401d0df9
191df717e717053e
11eae2f9f209123a
09182109c50a2a14
07eaf1dbded6caef
d32fe2d8fb142e1a
0de406b71df4e0c6
17082323e5f802cc
fb20dc03f9f0f74d
26f9c305032726f8
05e4f3031617e0d2
3219d52503ff1dfb
cafd050d04dee9c3
3232b626b1250703
0d1e17de0f06e300
ef26fd21e90ef8f8
d6e3edc73813fd0a
1a1cf817e818073e
10e9e2faf209143a
0a172208c50d2b12
06eaefdbdcd8c9f1
ec1f0a31f4f73102
e6e7fb1e38d7db20
05e61e17dd2924ff
e7100b02fae7e226
0efec3ecd823e31f
dbebf6160221d41c
2439d94ad6c41118
ecbde5fa1c02ead2
e7fa043e1a340f08
19e210f109fcfef3
2606fc3fe91eecf7
cde5d7eadf10d3cb
14f9f11adf6213ff
18e420dd270618e4
ee200c31f3f83100
18f3e6de20e8bc03
2718dffb0cdd13de
e5e8fc1e37d5dc21
1e15f90b1d1924fe
c80d17ef0bd8c0e4
0120203cd305ee02
fdd011dee1c3f926
f50d10270f152906
bee804df0ffdddec
d6160e0db8171327
0bedde09f50cbae8
2af0fe4005d4f1c8
24ee07e52903f20c
1aedde32caf916d3
01f7fbe03ae610da
22fcf015d92a3909
06ac440df8f2e7f3
e3101ae7e9e3e304
adf6f91407d8ecf0
1f14f90b1e1824fd
c80f17ef09d8bfe7
0220233bd307ee03
fbd010dedfc5fb26
0007050ceb1b24fa
28e9e70b4cf9cd0c
0afdf4030100f4ff
dc01e4e30ca0b9d0
02e217faf9252fe9
ea0a0ef00b17171f
2a31191ef62e19ff
270328ee0defd4ae
20401f11e9ef1118
e6f53cdf0322e012
232808391af4ffe0
d8cefbc22802ff22
e308f8e42206f1f0
fbf7deca00de00f9
10f9ea1cf51f0e06
c5d136ea5bfdd2dc
0007050cec1b24f9
27e8e80c4cf6ce0e
0afcf4030100f4ff
dc02e3e409a0b7d2
fa0ae713ccd444d9
14f214ed1bf4da25
1a17e105e7372cf7
d9f816eff2f91231
12212de5edeb2bfb
f0ea13de3aeeeaff
ff30232cd73b1c16
a923f9ea0203e325
0439121c320905e3
e0f402fcd1dbd9f7
f5130216def40a27
e2fb3dd62517eaf4
2104f6f903141c50
3f0bcfc928120fe1
2f2e1419fc2e000a
020bfee215ad05f0
fa0be814cbd642d7
14f113ec1bf3db26
1b16e206e9382bf6
d9fa15eff1f91431
0810ee0bc030060f
fbf60b0ee9caf20d
2223160cf137ddea
c7ea04e2fff1d5f4
103ede59050c38f9
f5f7f9fc030914ff
e3ee1705ed2219e1
1ee4fbfbdf12bf03
4defc718311334b4
fdf4e6e860f4ebf7
0403c406c7051409
b620f4ee38eefcd8
0237f53400fd1c09
0a0cefed1bffd91b
072a141ced07102c
f7e9bcecfa0dfdd9
0810ee0cc232060f
faf70b0ee7cbf20e
2322160bf338dceb
c7ec03e2fff1d5f6
0607310c18f73516
3226e2de1df9eedb
07f8f9c8f71fe9e2
d4cc110314e2e027
4eecfe3014df30e8
e3b615fdfdd3dfe8
2809ff3ffbfd19d7
dd1e17d216e800fb
e226292524ff1615
d8d7e0e825fbe92f
1ef0cd10f3013df1
b9fc00f73eda08e9
0e2bef2fda0ff924
15f7e6d800caf5f3
ed3cfe02f102f518
180113f239d1c518
0606310a17f63614
3424e1df1df8eddc
07f8f7c9f81fe8e3
d2ce110213e2e228
2e0c2119bd230e06
cefe2ce639f3d3bb
0afe03f825001b03
decde7e71dda0921
faddfc1b30fd1929
f8effc050cd1e317
05ff16e7df190af5
fade0404f9ec1601
c44ce242d9f2e40c
d3e3c7c30115daee
f91bf235f41439f7
ddf110ca17c8ef02
f51a0c08d6e72ddd
ff2533fbded4bdf8
230ffa16f5e510e9
bc11d3fc0ecf0034
2f0b2218bf260e06
ce002be438f1d0bc
0afe03f825fe1b02
dccee6e81cd90a21
fdf60716dcd2f6f2
d4d5b0c40613f9f6
22d1f5150637272b
17f90bf417d3f6f9
e108031e130d45ef
01bb05e403f8e517
0e133bfa130d2047
0ed91503d3f30019
16fe0a1ae214e8f3
16f5f6dd2eece1ee
5b1400241b2c12cf
baec1ce633f4d8fc
1802f911dd1d1324
080410bc31d4d950
1aefd1daf4fe1eea
d3d8e9001aecfdfa
fdf60716dbd3f5f3
d3d7aec70613f9f6
20d0f6150837292a
16f80af415d2f6f9
3f3ae12bbf223ee7
f2fd10f6d204c90a
e9e7022f2814fe15
e4ea01e3e6f4e5ef
e90ae006ea131709
f105ddea24f3ed07
1b091404f63e031d
d2fcd19f10fcd0d5
06fdf6153904e8f7
fcf403f82bfcda21
e800163a0e540ceb
e91ef332462adc04
213122ff010f0ad1
c8da041513d61139
1508defce1041619
f5d9eec53ef9eff5
4137e32cc1253de4
f2fe0ff6d206ca0c
e8e8032f2913ff15
e3eb00e3e6f5e5f0
0d250d17eb04f3f6
ce05fff920d9081b
16e0143be7334203
e8b7e3d6382aec0a
f72cff48c61a22f6
ddf12efbeaeabe02
201c1ff40e221de2
000112f0e8a7de12
0e53082fe11f1cdb
e016fc0cfb0609e1
321105fede1dda05
1b14f2f61900cfe5
fbf9381432f73602
13e727f70ae9df15
27e821f11e20f5ee
e02223ca1f2907d8
0f240e16eb05f3f6
ce06fff91ed8091a
15df163ae9344200
e6b8e2d73a28ed0a
1de906d2f72e0de0
dadbefc32b3cfbf6
2b08032e0f21f1fa
f3c90ecafcccf8e1
f2351d22d20f1a16
baf1b1f715fee2fc
1218c7f80d04f90a
2c11e2fde40eea30
3a0e00e41cd5f902
fa08f4e1f2e4f726
26f7ed44ba2d36fc
e1ffc8ec24cec41d
e107e6e9ea1831f2
df180ceb0be4dbfe
060ade260a1630e7
02eae8d50fc30ae9
1ce804d1f82e0cdf
d9ddedc42d3afbf6
2b06042e1020f1fb
f1ca0cc9faccf7e1
230338dce42c0c13
02edf7010dd8dde9
37103941e0075ece
dfecdde735ebca07
f7fc1916252b03f5
261120d8ed180641
240bebfa021e3701
ea01e7c442effcf6
2affbc2ff932ce0b
e0efd9c40cfdec14
171f31f2f80be0e3
d80f1a0a31e5e91d
fb22ebef03fb1530
e70c09eef208f514
30170c1820061323
25e71ad5f6dcc913
230237dae62d0d13
01edf7010bd7dcea
370e3c3fe0085cca
deeddce834e9cb09
3317ec56cfea062b
1bf018d2f80a3b12
34ff024b00e532cb
05f7f4faf4defdf3
f2160cf006ff0b0c
ecf7161918f1d012
201a1e37f612e91f
bb00f2c81acedf2a
f5f4f617e51b3fe8
1bd3ddf0feded3e3
34fb09f7274b12ef
164900e2fdbcd903
1f241e00db1612fb
f2d9d60ef3fdfa28
5cf819fdf5052209
00f7140e23f2ec25
3415ef57cfec082b
1bef17d1f90b3b10
34fd054bffe530c9
05f7f4faf3defdf3
0d04e810274ed4e0
fdf3170739dafaeb
0207f60eef1bfc06
fbe6dcdb030cd9ed
011a312dfa0902e1
d10105eb30afdbed
2914ee3bdb143dea
d8fb02eff308e502
0d3615f6d8eb14e7
c6f8d3e8fc090be8
13f2190fdd19f1f4
282efef0f7f4e0f2
552419f22ed15cd7
eb2626d9cab4f313
06ef3403dc0932d3
01d701e208e3fe0a
0d03e8112a4dd2e2
fdf3170638d7f9eb
0207f70ef01cfc06
fae6dbdc040cd8ef
223c0e421513fe11
dde9e7e413f2f709
01e804230e055108
00e819d4f713d7ea
2346efecee2714d8
f3fbddec25ee1428
14090bdf9c0214fe
e10e10f200d9fef5
f3123149ed1531f6
1e0912e8edf5e3d8
281105ffc833baf1
fa0cf1ecdde9ca0c
12f3f2fbdd0a14d5
f5fcb7ecf7adc81c
2fe1faee060b03d7
be17f5e0c00bfc04
253b10411512ff11
dceae6e513f1f709
01e805230e045105
00e818d3f714d6eb
2eec0809fa15fd1d
d7d7f3e02f0ef2d0
ec29f4f1ed0b37e2
04e4e9d733cccb00
64ed0749041115cb
d20ad5f3f7c1f510
f3fe01f4f113fbfb
abdbdeef1ef2e1e8
02d14110ec1a21e6
e1fb0fee380212fe
29f2fb220dfbfdce
efe60dfcffffe1cf
07f9ff31fd21fbd7
3fee01f4e716f22d
15240ff8503dfefa
101004f4ebd6be26
2eea0909fb16fe1d
d6d8f2e1300cf0d1
ee2af4f1ed0c36e0
03e4e7d831cacb02
0c130add0ad35807
f9fee7ccf905052f
21ff3b0eef0e2f25
2c1c1af11dd9ca11
27ec1d252b2b0fff
18e70fc2e0e4e409
24070e12db0e14ec
efeaed26dfbfde22
1ff4e0d21346ff1a
cee1ebf62c08e327
1e2c0b2e1fed06df
f940fff308f31336
07f6131ce740e6f8
c1d6e3de38c8f20f
18ef1c33f3f60427
dcda13e619f80304
0d1309dd08d35803
f9fee5cdfa06072f
21fe3c0bf00f3124
2d1b19f11cd8cb13
12061c3bfe2c19d8
010cf2eebf14102d
24082c15f0230dd5
c619f9fc2bf3ecef
fc011e52f53920e2
f5e4eaf501dee4eb
1724de0ff53a1530
d4ed0f0f11ed12d7
1b020510054d26ef
cfb41100ee19ed0d
e6d91230e3f20bd2
bb20d3c9f7bdbc12
2d1e2ce018fe0019
fde5002526f3ea22
dae6161df7f8000c
f2201cf90912f13f
13051e3aff2c18d7
020cf1efc016112c
24072d13f1240cd4
c71bf9fd2bf1ebef
25ebfdcefc190ffe
d751eac804e7da1a
04f7dcfe10121cde
2313fa1c14b7fe19
1d1f320b1bea210d
f204020838bc1d17
c8101e3afe0b24ed
07f0fbfa17ebd3d5
51da172417cd2d0a
ccf6fdee01dcf70b
5030130c00ede910
dbe5ebe507e9e125
ebff0723f9241b01
f8f700dc1309043d
302f2e51ee320adc
e8eef714d6d3f907
25eafbcffd190ffe
da52e8c903e7db1b
04f7dcff10121add
2412fb1c11b6ff19
3ee61cfd0a4c15f0
df31fbfb14dede1c
4418eadded1b2e10
add911eb16ef0b06
e9eed02519fde811
15fae6f82512d203
34151e1b0b21ec02
1508de13efe1d226
23251233212919db
ffe90403e821ce37
f9031d4bb813f50b
f4162adf24f9fc0c
0e1649021f12eed5
ee25bedafddba90e
03022315fe01ede7
e7ec00ffefd4fdea
3de41cfc0d4c14ef
e132fbfb12dedf1d
4516e8deee1c2e0e
acdc10ea16ee0b06
