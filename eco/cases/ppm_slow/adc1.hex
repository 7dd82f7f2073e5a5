0e08e519f30527ec
ca0fd2f428d1ec17
113a1c0e22fde804
ecf0dbe6f40ce316
1bd42afcaaf80af4
0834fae305bcf2fe
17f8f8204b0422f2
25d727d0fbe2fc2a
06e3fcf5dd255ce5
0215eacfe800eceb
411afbf9fa08f21e
f6e002f8f6d70ce2
420f0d2305f40214
07cc1cee07d4e002
f5120a05e10228f8
0008f9e9fccef222
0dcf1443d808ddea
0101f21df1d722f5
1520e5e5e6e1f3ea
19de11eb21d0e2fd
401ff6f3042c43e2
eaddeee0210a2021
20051634f01142e8
10bacdf4fbd61bf5
0df7edf0eb282dde
fb1cebd600dad7e9
2a10093fc5f32c21
d3ca17e1ed0ad122
29f10007292417ca
d8ffd6f50d00c8e7
0ddc11231a0b0e3c
0008fae9ffcef022
10d01044d706dee8
0101f01df4d623f6
1321e6e4e8e0f4ea
ead103db32effffa
f2e60ef80a103002
f23101ba0ee0b412
0d0124f1f4ed16c2
f612fbeff7d1e123
2de4f42250211213
dfcd04e11b1bcd22
05210c02d73d0e40
07c0eed700eaff26
1a213532ff0c4209
1ff0f312e7f10804
1c22f5f8f20e181b
f201091d60d00d1f
26020236d8ffe1f8
d21a18dce3f8e01a
3c101314fb17f00d
edd005db33f100fa
f3e50ff909103005
f03005ba10e1b30e
0c0225f3f5ed19c4
d79e29e10c0eedd7
0aed1409f8552313
23dcea1422e1dcf6
26101efbdf31fbf2
e6ea0ae9f603fc2a
0bfdfde8dd3f3f16
c70df0f1f84519f5
341e0319ce060b0b
04111ff522ea090d
edf8f326ff0433cd
1aeff6040efaac0d
10241945dd1d2af7
d42201d5010efb1a
3cf7f9190a24fb03
0f03e5baf3bc0307
290f291235fe16de
dc9c2ae30b0fefd7
0bed130af4542215
25dee91224e3dcf4
25121efcdc2ffcf2
03e50ace16f1fa17
f0021b042fe83f17
1f18f8d71900e514
3d0c13540af800f2
dd0106e921d407d8
14170a14f210220a
eb4900fc1cb9d70f
f9fff306de312b29
0808e2e3f0da0508
3c76dbd918051100
00caede40502c8f4
0dea1bf6fc1d0cf0
daddf9f90b05040b
161ddf25df5c0f00
f31007de1e01e34c
401b2309dbda02ec
04e50ccf16f2f816
ef011b0530eb3d1b
1e19fad61901e412
3c0f0f550af801f2
08071bea43ea0223
37c712dd05131c0e
e802dbf019cedb14
f8482edf03212422
eee4cdfe120c07f7
3af2edf5f4f72e08
20ea09f81ad9d708
23feff52ed2847ea
ef0df7ef0bfc16e8
f132d00617ff12e6
cbe9ecb71901fee8
2915ec21092127dc
febdf1a4ddd2c9e7
1a10ded3f8060016
f50502dd09fa062b
fafa0e43d0fdfce6
07081deb44ed0123
3aca14de04141b0f
e800dcee1cd0da12
f4482fe201212224
edff240d03f209d9
00151233e8f217ef
e8e0cfcfdccdfb1c
1719e920d501ebe9
caffe22338eebff5
0903090a13021e0e
1cde2af9169003f9
25f8fbec045038fc
06c92203ec18e1fc
f90720fffff32921
fd01f8b9fbf3ea01
091e2c34ef0f3ced
d125f6e327c313e0
28e6eb2c030711ef
f6f41af02705e209
1c3c142bcfc604c7
edfe240f04f20bda
ff150f34e8f118f1
eadfd2cddfcbf91c
161ae71fd5ffede8
1cbe1ad71ee7f51f
0807fe30e80a21e7
c10c2104111adde4
f21bfa4bedfe2e31
c1ec11e9f1bef3d8
f216ff42e7f910fe
050ae2db34dffcf9
250a0725eb24010e
e7b40dee0b00d4f4
ea0c402019f421e3
e3f341d53fe6042d
30f5febf0e1ef1e8
ccf4fb2014dceadc
18f302e6f01d35f2
1204eec7fdeccc32
030b3cf513f3f90e
20bf1dd91fe9f31e
0807fc30e70923e8
c1092006101bdfe2
f01af64bedfd2c33
d2f8fad820c90fdc
fe17fafdc833ee11
e1d70fb1e2d5c6d4
e8c00b08ed101a12
ece505e013f905fe
2906ed05b7e80cfb
00e9f90af70cd904
edf9dc15f72918d9
05f8f7dfece7e436
1c011818de1b3cea
e8e9f2a8fa30fdf5
37070a04fffb1ffa
e70607b421feea2e
dd12fdd90037df0e
e3c3013b2c06d1fb
14450a25160a3a20
d3f5fcd723cb11dd
fd17fbfdc530ed10
e3d614b2e5d4c8d1
ebbf0b09ec0f1914
1a1f3cdb0017e6fa
0638dd3510283408
f6cd04ef01f60216
0e1e06f3bb471115
fefffefc08ce040f
16193e1dfa1a01e8
d6e323e70b00eee1
38111027e5ae0efb
fa18dfdd11fa0ffb
132efa25dc0e3003
07f5159d1305360f
050bf80def104f1c
0617e4241f04ebfe
3d0be009f80229dd
e5c8c711eee3bdfc
f9f2ec06df47191d
18213edeff17e6f8
0338db330e29340b
f8cd05ef01f60116
0c1e07f3b7431015
f4d3eecc03ceebfa
27032d139cdeba29
fcda0df334f9edf7
f7f2f9f8ff152809
08cf240624dcea0d
1a141315d4461ee8
16fc05ec0a0309c5
0f0a2c0bd8150be0
e701ec0a05f1fe3b
1c17e221f3fa3b69
f3fa30d4fc0aede4
2221110a13ca41d4
0c0619d0eddae90c
fbfc07360b0c17e3
ebd8280301e1b3f6
2f11fc1ff71305f4
f6d2f1cb06ceecf9
26052c159ed9b825
feda0ef334fceef6
f8f2faf8fe15270b
0ccc1006070ef9f8
10ee0906ff0d1eff
f3f8f3d437c2dbe2
dcc9ebf9e018e139
0f13b0f2d1de2204
2004a7eaf5e32504
e5d6cdb81d06f2f2
0f38f206faee0f0d
f0db21fc35fde2e4
0cf40127f02039ff
0403dccf11f3d92b
4a09e71fe7041118
d5ce31da1cd4ee19
db33f723de2238fb
e5ea0ee1fcf4c51e
133214faf5eff0f6
0fcd1006060efaf7
11ef0906ff0d1e00
f3f7f6d33bc5dde1
dfc7ebf8df16de38
ddf20112f2ecdec4
0b0d1203c7d4281c
f6a6f2f937ff1bfd
f1ebf1f8d40404fd
ec14e6d8e20427f9
0146e2eb071e3412
f1effdfa13ef1e00
fc03ee3c01f30c11
05b430b827e1c4fa
4d2bf226d3205feb
25013d1f18d70d17
3be91f21ebf706ec
20f1f4c505e4e715
06fef51fd30c2516
f810ecda06efd20b
1f19fc11160f1c0f
def00012f3ebe1c3
0b0e1104cad1271e
fba6f2f837021bfe
f2eaf1f8d40204fd
02dcebef35f9fbc7
0514c3efea09fe00
28edf1d71be4c502
f8e2ec34e23f4710
ba0910e41cd60c13
0103e81e0cdd1914
cd0306ffd508a9c9
f5fb0100e6f0fde7
e0cb22e02ccfdafb
0029cd0eef0035fe
f312f5f508d7db12
f71a3d1ad2cc1411
f5eb08071ffb14e7
292c2251fd21eedc
04ca050becd92af9
0828f618e0d61af6
04dcecee35fcfec7
0414c4ecea08fe00
29eff3d61ce5c5ff
f9e2e933de3d4614
e8c1e5e1dfeb06eb
14ea023adaf4ee43
afdfe6db3ef8e2e9
fc2d0f13f0fd3c12
00d532d60be1dff3
df11cb3f102a10d7
e2d7cee300e3e90a
05edeaf6ec2f13dc
f71fdafcf8f030ce
fc25f023b5f41ade
ecf20b0606eaeee7
feedf903fce10eee
17063fde0011ecfb
3228edfacd303e0c
15f00600410ffdf0
f831edecf7e14303
ebc0e7dfe0e907eb
16ebff3adbf2ea42
b0dbe8da3efce3e8
fa2c0e14f0fc3b15
f0e115cc1902c832
d749f209e8eaf6e1
f406e4ea3aedf6f4
0327ec30f808232f
f7caf4ca23df16df
24e5e017f8e81a0e
12cfe6f61bebebfd
be0f0cfcde212511
d9cf22ccde17f604
ef16db0dfc271535
33e41f21eff0cbe1
15041af5dfed0f0a
b8f3e0f30c0a1820
0bf1ee37f6031a14
a419f8263600ebfd
0d0bc12be1382104
f1e118cd1903c62f
d346f108e9e8f7e0
f405e6e93bf0f6f3
0127e92ff8072031
dcfff2091415e7d4
0f52bb16f3f00cfe
15f3f3f3311de807
d81df32be5f81c11
ddfa00e718ffb6e6
c706d5200cfb0f19
fe05fefce5bfcef4
2406fedae6440500
32f51eb208f2d53e
0f3bf218e316f5de
d125f6011d010ff9
132d0527d2c80d45
03ed21c015d601ec
1e2b0a0be2202fcb
f6e5ff08edebffd3
230d0504c8edf723
dcfdf1081316e9d3
0b53ba12f4f00cff
16f4f4f2301fe806
d61bf12be5f71b12
3bbd09e531d0e8d0
06fc3afdc8f52e0e
000a1f012dcad9cf
42ff0225fcfc1426
04f5fbd7dde7ee05
e6250ada02ec111f
cd051aa72c09f72d
ea201230020b14ee
e106042227dffc22
24d9ecfded003904
d2d608ee3102fce3
c4420539f9fe0711
14e731edf4fef92d
2654d206fbf9050e
01e524eb260beaf3
09fce108f3f2fb31
3ec00be633d3ebcf
06fc3a00c8f22d10
000a1e0330ccdccd
42020025fcfc1227
eee0ffe4e4f0f9f1
f61ae9f4d8d70808
02eaff05fa16dc0a
ed1ff20800031f15
0cebe9092dcd0fff
f6c8f53cf0171a26
e1d1201618e9e4d6
111bdf10e029490b
18f9f8eeef20203e
f414d241f924d2fb
0bf33fda40ee05f5
172aecf5fd372f17
efc825ef39270cf0
1713f144ddee4218
ec2cb40d19f6daea
1a420427e4cc2317
f0df00e4e5effaf1
f51aeaf2dad50809
03ebff05f916dc08
ec1ef20800031d17
2a050cace0faf7e8
3618cc10b70d2901
2ac3200926f5def6
ed56f821d6314006
25c9230ce1efffe7
1de4e7e501ee311b
d4e10ef02bfc18cf
010d19f9dfef2d0c
f5d869eff900e233
1a1e070ceaca05e5
2a03f5e712fb05d1
f711011de724e712
f3fb0de22b33e5f8
05261726ff150928
e002df0015e90703
23e1031fd60b1406
2a0711ade0f8f8e8
341bcb0db60a2903
2dc5200b27f7def5
e955f721d42e400a
d70d17b50ef0cfed
fb07d7eedae0fd2d
03f01fe2fa22f73a
e746c22cdaf1030a
13db0e041708b9e5
08eaec12ca2e0ff8
2ffe08f70ef329d5
3efaf405ef0a05e5
0eed10eb241b1af3
f43200e899261003
ff0ceaf30003cabc
101f131cef184916
06b6e4ef280cc916
0915ce15f9fefc16
edf00f02b5e2fdd7
0a2a1020f2fbec0c
d60b1bb60ff1d0eb
fa07d8ecdbdefb2d
03f020e4f822f33a
e445c029dbef030a
07fbd11027e9f3bb
30260b0d02240916
f5f721daf90bf121
2246ec2ab6142027
fbef43c4f403d723
ecdc15f8e217252c
2002f3fb36021900
0ef1f219f31b12f3
2ad238e7240bd6ee
f00630fcc60ff33a
fcd32bf82237ddc9
ec17c708ecd618f6
250213c208f6e1f0
ef3af81222090d00
e9bf22ec130e1df5
4507f4d2fcfc08ed
08fbd00e28ebf7ba
2e280b0d01240816
f5f723dcf80aef21
1f48ea28b5101d29
dafa15f7d412dc1b
224de410c9ee0e18
23d617fd4200fce5
0c1aba30cf051ce5
13d806211433ead3
1d29dd27fc11f524
141812033a11caef
d6212c37ea0921ec
20ff2704240207de
09f7d6261a2e0fff
de1d101022c9fde5
e821b1fe04f8e416
f3caeae8fb151210
efeb1e1fd526f015
0adcf2f325f3c8cc
1e1e1e1607d33415
daf815f8d30fda19
1e4ee30ecaeb0d19
25d817fe4104fee5
0b1ab82cce021de7
0ad521e72f21f21f
072fda0caee90eff
2a18320b091feede
3216101febef20f0
d8cc0ffc0cd50be3
ed2ff9e6f61b1011
f8dbda273cdffbcb
05e2c91bd3f316fa
dd05191a0602fbcb
f33112421cee01eb
44f400e9f20803d0
f30bee01fe1b090e
25d537da2be7f6f7
03381951161e151a
c8f735f70f2504f8
eddc0009d0ed4822
0cd522e92d23f01e
0530d90ab0e40e00
291a310d071ff0dd
31190e20ecee21f2
fce614de0b1bf1b7
fe18a100d714e60f
0bcd12d200f1c500
131e13f8d6053401
24d222e7f0f51123
eb0ce423f409e404
c9f9f00cf0d921c2
f336e82fe0daf0ea
18d414ecf9e301f3
f8e8ed2703e8350b
080905ce3209d20c
2f10ecdeeff1432c
1de33f2c1a15f1cc
0504ff09c3e536fc
18f915ea09020ef1
0b0e49edb7fcf02e
fee616df0a1bf5b7
fd18a1fbd612e50e
0dce15d301f1c5fd
111f13f9d6033403
13e948153c06f000
f3f8e4361bddf7ff
eeb815e6e849f1eb
fa19e41bf517011c
1bf62fe905f3f1fb
00dc230ff50f3e1b
ee0c32f72d011ba1
0514e1ea1a15330a
28ecdcf030e8eae4
e92afe04c1f73b02
19cb1b0323ff2807
eb2f0003ed10f636
1dda17e5d243d0ff
220515f8ba0aec05
ccd705f627031715
15f6e024d00b2219
14ea46193c09f0ff
f4f7e2341ddef7ff
f2b717e7e448f2ea
f819e31af417001c
10e413ec56d204eb
0d0907efd626204a
fbdf3af51a0dbfc2
1627f728fef5e516
251733fb200deae8
0e30d2f10f02e91d
46d803f5ea42f834
fc3628fe06140de8
f1e22bf014f6faf6
fa1fd939faccfb25
210525f2451726d8
1219fa0a000111e4
fef1fc2208f6b8ce
e5f0cf43e2da0df4
e5e21ae50f02e2fd
06f532e3e112001b
12e514ed58d605eb
0d0a08efd4231c4b
fcdf3bf8190ec3bf
1429f527fef5e415
cacd0be5ea16e1ed
e7470f0604d9502b
10e407253d140de6
1d13e944f2f9eb11
0f0a331e0e16ddeb
ed2deb03f70fdb22
0cd91215191f04e8
f9f20a22f8fe1027
e9e239d126d5b8d5
04d7c603e127d813
00f80200f710e6db
1b050c17eafaee1f
3a2b09dcfaeff8fd
eb2c080adad5e6e5
13d334233a05e34a
dc29e21bd2061a25
ccca0ce5e915e2eb
e3460f0706d94e2f
11e505253c170ee7
1c14e642f3f8eb10
d70c13f32d13edf2
08e9c0e60f0c5d1d
ffc0e6d623e607f0
fe1f0ef0d403ff1c
fadd4ef6022906f0
0721f7e0a9e502e9
fbebe7ef391fdfe5
d4f7cd05c9defced
0fc9310b190ff1cf
1445fb35291fe00f
1ff520f3e5ebf405
f3eed810e8250033
28ea1013e30bddd3
ec10d70bf000f111
ffe8e9cbe54e01e0
e0fa0d12bd110007
d70a14f42c15edf1
09e9c2e30e0d5b22
02c0e8d524e807f0
fc1f0ff1d401fe1c
08f3e3f0f909f401
d52ecb26fae51e0b
28e4030c2a3517f4
cd05cc1a00ca0fbe
0419ffde2cf3f6d7
f10ee8eff12c0505
18b61f13040810ed
f614de06cae50b4c
13121e012de5faca
3718ea0df0bc2cea
cbdb300a1309ebe2
f704e014e31bed0b
f40c31f5e108c3cc
db2be418db26e62e
1ac1b4061d0ae3ca
24fdf805f7fedff1
08f3e4eef909f400
d32cca23fce51d0c
29e6020c283718f5
cd03cb1803ca13bf
00fc2f031ee1f902
eaff1ceed3091819
32cff5d104de1110
26e8eaed10ee070d
ffce0d1decfedddb
dc0dd731ff153623
2beb03fbf31aec01
2417e2f7c006e11b
c9f418c832f4f118
bd57b9f8e2cb02f1
12fa23d7faeeeae1
f227f61203c10f49
20e6e50b143de8cb
ed22baf9ccdbcf1b
ec1902032aed14f3
05f4f300ecd70126
00fc2f051fe3f902
eafe1df0d207171b
34d2f7d105de1011
28eaebec11ef060d
f2233303f5fb1704
e319d1d8f0f0e406
e5f524fd4c4bd2f8
215210350803f604
19c604fb1fdc12cf
350fb327e3f92c10
20d010ef1331fce5
f91ec809cf0b2426
17fd1a4610dd0dd5
e3edc814feff1901
1debffe5e600dbe6
002af8200eef081b
0d1ef8093148f0f8
ef1de909dd080617
07eecc10000cfdc7
b3f80213e2f5d5f9
f0223305f5fa1605
e117d3d6f1efe405
e6f424ff484fd2f5
1d540e360803f603
08e8e8f00e24e9f0
e10cb80c0fd70d4f
f8f52fbf27000702
0444011714e3e3f1
0a220fe443d4fce6
e434d939000b12ec
15d1010b15fd01f3
c40eded904cd1606
f3241d2b040c11e7
0404d4f3ecfaae32
fed701f2251706e3
c5093aeabb000df5
ebf70ef509e4d2c1
1916c2cbecd61910
28f21005f20ec8df
031be122dbf6fc12
09e8e9ee0c25eaef
e00ab70812d80950
f9f433c227030703
0044001716e4e4ef
e6ee06f015e5e512
d8e9da1fe1d72638
f3bcfbd005291c05
d724b5e2f1e7de19
272a0ddd1e25d4fc
fadc13d8dfdaf916
f4dcfce9f81df3d9
e601f31715e7ffdf
05d001110814cfec
0028f321f4eb0805
121f18021c2504f4
edfbc206d7dcfb55
2ac247f10fed02ff
130d08f5da2eecfa
14acf92220f31ccd
f505ccd703330746
e7ec07f117e6e410
dae7d91de3d5233a
f6bbfed003291c06
d522b7def3e6dd17
2cea42dc161b0010
0323e00c04f33e08
f0f91dea12dff2ef
01fcdde916c9ef2e
3504c9f516183dec
ec0801e8041e2f0b
feeaecfa1c24ccd4
e8ded810d907c7ff
24fa191e37d9fdd5
de040916dbd7e209
17cf23e7320a15ab
e102c7eb29db0b1f
d91212f0f348fcd7
f14ed40e05eb2ef1
ffc80a1539f22109
0523e7e9eb051212
2ded44e0151c0010
0123df0b04f33e0b
f0f81eeb14e0f3ee
02fcdee719cbed2d
2ac624ea1abd04c2
fed8d80ff617ea18
0cea05f5e34bebee
08cff5f7d5e43e0a
f704f210240af6e2
d91bc1180df1e1f1
08d4f90d0fc80b0c
1210e8efcad60dfd
14ec29d2441935ef
1822c3f707e62201
20051de9e8161706
0924ecfaf4f2de2d
1ce50f170d3406d6
032921d2f100fc2b
55ed0a2408fff4e4
e402dd35ebc43734
2dc825ec1ebf07c2
00d8d70df516e917
0deb05f5df4aeced
0acff6f7d7e13d0d
18fe0b10fa1bf0e4
f22b12fb15fec202
1d0318ef1626f008
092bf426e2ea1237
d5e13c2c28d51cf0
0f20e1faebe9ee17
14da12d7fae4f807
fcea0df3e4c3361e
36f2e5161020000c
37251b30bd0b17eb
22e82a192f052ede
dd07dc1605f9090f
211618f0ee28f0c8
e7ecb8f3eeeffa13
21214212e3fc22f8
cd3eeaeae0cf2162
18ff0a11f91af2e3
ef2a13fc15ffc2fe
1c0519f01427ef07
062cf225e3e80f38
fecfef17cf30dd0a
da0708f6c436f31c
0feb14fa160ff0c4
cb14c923e6d0ee27
130522eff40bf7f8
ff180a2afdfe050d
ede5e226ef122cdb
dfdedb1a16f61114
201900ea14ed06f8
dde5db32f5fa311c
f9da09220e3602d7
d937f919b4eb2b0e
1cfb0d0b2fed400b
2245dbcd03cb0b0f
05024138231805dc
f203adecf6e0ce07
01cfee16cd2edc08
da0509f6c233f11b
10ec15fb1610f3c3
ca11c720e8ceec26
1fee090b17db08fb
e3f1f1d4f5f9da50
f9d03a24fb07d0bd
eb04ce0df5dd200d
19170b0d1e0626fa
1df2e214aecbfdee
5ee208de1d2017e0
2004bc1ddfb70321
fb0d3b1ef6270518
d411fffb0e1611e6
19ee28ebf0e20ada
031218f80deb2941
1be543021cf325e1
e53323f013d4f6ef
050fe0ebf20afdf5
f436f7faccddf824
20f0090b19dc08fb
e4f0f3d3f5f9d64e
fbcf3827fb06d3bb
eb03ce0bf7dc1f0e
0b2a421f081df7e6
000e24eef8decf04
4ce9121d021407c0
20f62ae8faecfcff
e8ea2aca34081ae0
e2f4f41fe20afb32
26e22610fc1beb02
e930d6f7ebca0d1e
17d10719eb2c25cb
d21ef118ecd92223
0a1426ef131dfeb1
e4f2cfe2d9cff8d3
0ed332e803d1d31f
0327e12609031a20
390b18f2f7092304
160518b5df1fde08
082b4123061ef8e5
ff0e25f0faddcf01
4ded101e00140ac0
20f82bebfbebfcff
fb0a2cff1d102503
1e24cdffee17f9eb
0af0060ced1b0504
9731120a17281e32
1f090c210403d6e9
cdecf80bd9beedf7
2f0ce213ec0ae6fd
01112e0f05d3cc07
0de07049fc23f6c8
03f5da24e8ebee13
0fe71bceff080bba
cd14dae3e7f2fdf8
fe16f5f1154824e0
fffae0ecd7f60520
e3e0282a120ae7cc
e22de80fe1f4e51c
fb0a2c011c112505
1c26cdfced16faeb
0af1060dec1a0404
952b120b152a1c34
08ccdcff143906ea
b0dffe0c01dfe921
f30209f41948ec00
15000aeb07092c3d
0cfc0cee370213f1
cb16fb03da020cef
2c0140f7181ddbde
18fdf32e01e7cb24
e60c14500b1c23f2
e111e4dbe2e3c72d
eaf2210f0cd718f4
eb04e2211203f8f2
faee3218f7fefdc9
d9031902d2e10523
28df2b21d106c815
b12eafea0aded40c
0acddcfd113907ea
b1dbfd0c03dfe820
f3020af5164aecff
15020beb0709283f
f9f93009de1dfee9
11e7f0e8fedc081c
3cce11ec27131106
0deec301093616c8
11d7fedc34e10fd8
e015fbfac7dff744
fe10360e0e23effd
f702cbdddcdd281e
0efb09d205e50cee
d4090ceffceadf1b
03df28fd0e2f22ee
db3500fd1df0c7ec
09eb0b3ba92b07e8
e1d90ae0cfe3d404
1ef409e20243ecdd
c8f4f1d5e3fe0950
f9f9300cdd1bffe9
13e8f1e700dc061c
3fd112ed26151107
0eefc3fd063618c9
16ec0a01052dcdf4
1cf906ebf6e40647
10cddf0d373632e1
fc28adffed1cf339
3d041506d526dadd
b5fbfbf4d526e71f
0b0ff2091af715d8
f6dee9ef0aef0332
fce917f40522e9fe
f8090802f202dae9
26cce2193bf516eb
f8e4f2041ecdedfb
05ed2038ce202bfa
ef09b210ead506f0
121f3633e91df9e0
d01bc62fe7e7e8d9
17ed0a01022dcef1
1cfa07ebf7e30248
12cede0b343934e4
f928adfaeb1bf038
27e8340efce9e934
f1fac51cd522d01f
26073010e83f28df
18e0defe07d5013d
f6fd00eb171029fa
0532eb1adef6ea50
14f40303ec2111e6
0ff6eeeadde3f61d
37e22e0efd130022
b72300d620fe1435
f6e50a0d1ffefdf3
d01112cf03f72fa2
070dfaf1231714e4
ee02f2f20bb6f55e
171dfa2414292010
d207e7fa08f3042f
28ea3311fee9e633
f1fac419d41fce1c
25092f13e53e2ae1
1ae1dffd09d5fe3d
0d3128e8191c03fb
0732c0e302f217f1
2bb617ebdefa1103
12f5de1209001316
0ffff2cb010e08e6
deeaf4cd0c07dc08
f9f911d70c144ed8
e11affbdfdf5f627
2ed346fdf90be611
f303def1fa0f05e7
3519074905582aed
f41e07e013fafc5a
21f015f21d2403f0
f002dfd2fab0e32c
0e2af42941f50be9
e1f22015eaca0516
0a3129ea181d03fb
0532c2df03f318f2
2eb818ecdef91104
12f6dd1009001117
f31e33e306212339
0302fae3021edd18
2a0423f22404faf2
010ee5f1ebee033a
25f0302506463709
e30eef072cdafb3e
0f07d62332fc21f0
eafff1ecbce8d5e1
2cd5fd102f2117c6
0ffbe5141112eafe
44d0fced3011eb23
c2e6ede821fd2a0a
01041211f0061dc5
d50801f820d4f825
f9e9fd09f01103bb
fcefb9ca2dbe2910
f21d35e50521203a
0202fce3011edc16
290624f42406fbf2
000ee6efeced003a
da4409ddcc18f014
030fdaf3f4f00018
20fd11210d1111c1
0650ba10c9eae52d
010e0ad7fae4f8f5
d815fae0f917f215
34e71cfe06031ae5
0ad81cd7ced70234
16f3201d1f520ecf
be1207e10aecfbfb
fe172631f1e6031a
d22cf8100fe7dbf6
0b04e22addecfb04
f2fed6ff2cccef05
20001317ff2b37dd
b6f2edf7c7aff907
d6420bddcb15ef13
020fdaf1f5efff18
20ff10220c1214c2
0250b90dcae8e22c
0e16f811ff18f2e2
1bfcb904e9f3e333
02160cfbf1283fe0
1320e9ee12cc1724
19f51ac7ea1306ef
c8ee29ff0501d1f6
240926fc010a1007
0436ebebf6051ce1
37d41031f43123d4
fa0639f11ae22afe
51111866452a00bd
01eac9cceffcd404
17d62cdfe410020d
d508f8fcc6ebd80e
3b1a1000f8042202
10ebf3e002ef0121
0d16f710fe18f3e1
1cfdb900eaf2e031
01170cfbef2741e4
1121eaed14cd1525
43dc2ffdd63fe309
d6f1fc010bf93316
1f1e30f1f22027f3
f21ef209fde42f26
4919f1073f022bd9
ec2e14f021e3d41c
15101221e4fa1fe4
1c0fe3e1dee2ccf4
02f21b0ef9ef2de7
ed15baf9f2e8f5e8
e9f0fe25ef19fbf7
f2f219b8f8f52d14
2ee02dd2ec044d1f
f7e208e610ebc723
0336f2262b191cf0
ebfbe2f3d4c61b34
45df2f00d33ce307
d7effc000bf93219
1e1f31f4f12027f5
f11df108ffe42d29
18f909d60f33f6cd
dfe214cbf9f5dc04
1607fa2fe61efdd4
e531d6fbffe10607
f2eb12330b571c0b
ccd7ea0808dedb1d
3418ec00fb2d3818
f520eed4e808e929
29e51920dbf8f70b
09f7c2cff7e001e0
0a06f92afd0d02f2
0112d89f0dd9e71a
11efd6d7feed22cd
d6efb43f1d05fefe
0622f11e2be11dfc
e900da39ecdf0831
18fa0bd60c34f8cc
e1e017cdfaf5db02
1609f72fe41d00d4
e22fd6f901e10607
25f940300d081eee
f1e108ddfbc703f8
32060911174339ed
0cedf1c8e4dd0a22
df24fb142b05080a
b815a5e824df430e
f8d3262cd6222004
f0e1e630ff05e739
d10012f7fa0627e2
f11f12fef41906f1
18f2f91eff3f0c0a
e6040bfd170bf038
310ae801f725ea16
dcf407c3e7d8c619
16140ce3ea1e25fa
b617dc071928d421
25fa3d330d091ff0
f3e009defec703f8
3108081113443af0
0deef4c7e5db0823
09fafc2cff2c0fdd
020a122121e1f80f
de050e25f31d00bd
ed18cfd5dbe60d03
1e182343db31f71d
f6f722f8f303b6e0
1e02f8031a3c1af6
e602d9fd2337f014
30f3251a00f41108
fcfecfe5d7d015eb
5f2a0ff137f7d5e4
e70afaf2f7def70c
060e0324d91b3ce6
cf2afb1226db1bfb
e6160319f03448d0
d5e7ec060417b127
09fafa2cfc2c11de
010a112222e3f70f
dd040c25f11c04bd
ec17d1d3dce40d04
271502224b30f91a
0aedea34e3e6120a
fff6e11bea333df2
c000ead4ec13e91f
3916fa0d114c2e03
d422dc04140a0c19
feff2bfe0ae2d1f3
fedad114f717de06
1e24211fd83025fa
131ffbc92af1fb08
0f0d2435dd110ffb
ebb41cc6f4fce538
41b6e403e81ef7e2
fffef8ea2aeba804
02ef0a0d053604e8
e907ea0304ebe4f7
261700224833f71a
0bede833e4e5110b
00f6e01ae7313df5
c0fdecd3eb12e81d
ea08f53df203fc0e
e1e8d5dae7ed30e9
d802dd24fc4314e0
e10b20c527d2df14
31fe0ff3e32f18f0
1126ce14e6cadefd
03fa172504e403d1
eedccb3000f6bae5
2b2a1f00e51f05c2
ff08eb2209f0e418
290afe29160a0f09
c807010612de10ee
1c1afb3efe1123fc
fe13d8da0207b33e
32d5f2ef030ef6ce
cdc1fbcf0806f0d3
ea07f13cf202fc0d
e3e6d7d8e8ec31eb
d800db22f94315e1
e00a23c729d5de13
ede4f44446251200
f9ee04c51c18dcf3
0021feeaeb0be80b
ec08e60116e31620
16ca0ce305124ce7
e0c9cdccfa07e8f7
04383d091b0510de
cf1e0b38b8041c0b
231bc62c06281af8
d00de00d28ddf7fc
061f0522eb0a17fa
e80f08d424c2f425
064d0817cb292cea
d325fdeb17e1de16
21040c3be52510ee
f718d0fe0703e0f4
efe3f04344291201
faee07c51b19dcf1
fe21ffeaea0ae80a
ec07e50018e41521
09f41cf2f6fa0914
06dffbe926ebeee5
fbf4fde80708f2fb
07fe39e314b6011a
2f2e2d10ce2beffe
dceaf90a26edf317
2f0edc3a31e415e8
d90fe1d304d5c70c
f9e11a2802ecca12
1c1de7cfe9ece526
282b323ee72434f3
edee17f9eae5d902
dbc505fb070a3cd9
e2eef7f343f9d50b
231510ec2a142df5
97ccecdf09d6fb04
09f41cf4f6fa0815
08dffde927edefe4
fcf4fee80708f2fb
07fe3be718b7ff1a
3add031e1a001105
f0b708ccfe0dea1b
f51947e518d91ccd
c51be2fb26e4dd25
e20eff37d8fc020d
eef5d2efe2d2fc0d
090de8e4e5251e1b
d3d513161c12ee0b
0127fdfcfc0b3918
0f1807d5ec07c7f3
100ede2c011814ee
ebf2c5e0f6e402f0
2cf4e021ee2c0311
eaf0e9d9ecdd2815
01eafd0ea13441ca
c60de5e60eac080f
3ce0011e1a011105
f4b70bcdfd0de81a
f41848e91adb1fcf
c418e2fa27e6db23
01f70cfee210e6e4
e2e70ec9f7c8fe16
4de0d8eff9011dca
fce7f3caf8f9f7eb
21f0e81acc251e14
f0c823ea0e15eb1a
3a3c1024fa4a28d9
aceb03d508cec8f5
fef523f830e8f20f
fbe9e1e21d101e16
db0e3615002727d3
e31723f6cd2ece08
19f1151ef3164408
27f4e0fa2cec06d9
25fa0d07d5351602
10f0d9fb0cdde8ef
01f70cffe10fe8e3
e4e511cafac8fd16
4ee4d9edf90020cb
fee7f6c9f8f9f8ea
f40d4d104ce44518
f6fb06ee1bc3bdfa
160ef012e54014dd
e0ea35fd00dd3cfe
0ef21506f701e8bc
f7ec11c31e10d6ea
2b36e5211e1716e8
eee6f811f8d6e622
0cfe1dede9edf404
030601f924f1ea1f
34f0f1141f24dded
dbf4dcd2f300def9
070ff6e9b60c0ffe
d6f3debb25dbd915
010c262815122825
f40605d549f7c9d9
f30c4c144de8431c
f6fb06ee1fc5bdf6
1510ef11e23e15de
e1e835ff02dd3c01
f4f72703150018f2
072306d73b03151c
032920400612f503
09fddad003dce6f0
2518f83802051f00
cccdf9e51ebff021
0de9f519f3f827de
e5ee2bb523f7bf11
0a1b00fed2dffef5
e9f5d805f1aed6f4
4307180e0a191524
24f1e4e815dfb62c
dfec24f31c0a1f01
a4042e2524f1fbf4
28faf7f90032e9f0
f0b12af51012f9da
f4f62705150118f3
052308d73a06131d
00291d410512f503
09fedcce04dde7ee
ffdece2ee02421e8
e4c117fa3dcb11fc
2736ed050f0c18d6
e5cb28fe1812ce18
fee43101260efff7
0dee07d745e2f817
f3ec1c14f1f3e0f0
d9f6dff805e7feab
3d010b00e20522fc
f8230cea0f09f9eb
14fb2d4be0102a0b
dcf60ddbeef5ba1a
2143e92dee0e0ef4
2cf1d5f418c8cc06
29013f0e15f9f209
efea1b01d7cbc801
01decc2bde2223ea
e8bf17fb40ce11fd
2438ec040f0d1ad7
e8ca28001714cd15
ee0ae00d2a101246
e9dcdddb11d80709
13fa0a17e325daeb
cb0115b3e0d6fe05
d706ef0cef3d22fd
f8e9c9ef070ce9ec
200ef329f0000104
0dcd01f623ffed0e
0715c209d33f5512
df11d6f8f6eae52e
3608f41211ce3931
cc2fdd0035dfe604
2e0126f901f82fcc
fdef050b18f9e53a
1a3dfd40c214f018
14e006ea0209e30d
ee0ae00b29120f47
ebdbdeda13d9060a
13fb0918e123dbe9
cbfe19b4e2d5fe04
080a110a1b0627d2
eff3fc14d5f1de33
fc0f340c3d29133c
c90735f01afdfff4
0f24cdfb152d12db
00d407d227f8fdfb
0f24e406df252e05
e1fce7eb43ee04e9
18e4f424cd03f003
03e3efc8f11df216
eb20e8faebfc1d1a
f5ecbef92cdc0107
2b071a30ef1f27f5
181f1b2b4dd6e6e3
2838eb4c12093bf9
d40edcb41e0de602
070a100b1b082ad4
f0f2fb14d6efdc31
fc0f330e3b2c103d
c90436f31afffff4
2c11ef09085af808
eed712f5240e053d
f603df30f6f32a16
dd1df8cbe622fac2
fb11e9fff70b29f2
d93fe6f4fede080f
18e0d209cdea222b
06eb04da22d2e308
1925f8ffeeeb1512
fbd6070ac6f9c73b
e5391d1ae6141f07
d6b5d5d11ec1ee15
feebf90beb21fd0d
f5f8caf3070d11ec
112e263dd51d400d
e8f122f52de9dc1d
2b14ef08045af707
f0d613f62310023d
f602dc2ef6f22818
db1bfacbe521fdc2
26241b54f50601db
d4bfeee807fb97d4
0f24e904ec1b0401
0f1610eae52bd71f
e500064de12b49fd
f8fbe3e54504f900
e808fbd6f2e9fa1d
f4e6fe183429e213
2316e13505150013
dbdf0f3a05c4f3f8
0d101239cc2dec39
f9f1f1ce06dedae3
13030c1efd23f2d8
04eb0ff1e1d5f20d
250af60efcde13e0
e01b1c0026cde2fe
24261655f50603db
d8bdefe707fb99cf
0d25e803ea190401
0e1711ebe32ad51d
25390020c7ff3df6
13ed03be320df04a
2431fa46f91df822
1ccbf0e600ffc9e1
180906ddf72fedf9
bdf81ed408c8c2df
14f4f211fcf2e518
c5f445ff08120816
dfed07edef0800e2
0c0b0ee82011c4d5
0b22ee42040e121b
072c0af4f6fde40f
122b2301d9fc15fd
e8e8e3effdc9dc2f
eb13f3eff24e0225
dceccce4200bddf3
223bfe20c7fc3df9
14ee06be3110ec49
2133f646f81cf622
1fccf1e500ffcbde
1a140f18c20eede9
fe12f7d736fbdfe8
17eecf2dcccc1042
e915e2eb1bf921f8
004205f50839311c
30cfd9dbfd0aee30
4309f6fe2112332b
f9f0d9dcf4c4ecf4
1f1a092cd0300bed
e5fc060a15ece202
e015e91fed2d0cc5
ed1a24d2f5faf709
171a1a29e8f314fe
faf2f816f907e0f6
012c93eed1172201
eec4fee6f615cee7
19150e19c20befe8
fe12f9d737fee0e7
18efcd2acfc90d43
e814e3ea1bfb21fa
1ade040cf502ef22
0efbf2f203e5f00f
0e0b0b0de8fb29f0
e7f012fa060ef41e
ee48f03032f409fa
c5ec1ad816d6e5c1
2519bd1ae3171112
06c608de11dcded4
c7e427f9c9e5dee2
e6cc37ee29f3e5ed
e326d829d81726f3
bc0200e92ae6adea
0b323ddb182d2204
e0d92fdc16f9f617
00e7211fcf2317ec
f90ed6dffd29f9eb
1cdf040cf502ed21
0efcf3f104e6ef0e
0d0c0b0ee8fa2af2
e8ef12fb050ff31e
1331dc06cee30227
a8ddfef828f9d1f8
e922f458e230140c
d4e925f4e7dfdafe
fb09f4fa18013cf9
e218dc190e24d6ee
f914051befe22ef6
c8ee1add1cd6eb0e
2e25150022002ef6
19b30df912030de1
d913f626dd17020a
f037f3ee34e8d6ee
dc2bf42ee51406ee
1d29e3c7d70107ee
301ef319a21cf4e8
10f0190c0eda11f3
1132db04cfe10027
aad8fef828fbd2f5
e720ef57df2e140d
d5e726f6e9dedafc
191d054cf1fb2d00
08f609e2300027e3
f01ddb51fa22090d
f2c6c31410efd2f5
3c230ee5fc1c06ef
12cef6fe07bde328
2a251233d8122330
0ddfde1009fb0ce6
1110b90edeeb4bd9
e9dffde606f80eea
0406ee12fc17da13
09fe02e61afae219
ecfbfd13e9fe50fd
200601f01b1cb9f5
0a19d40c16180c2e
b63440fe391811f9
171f014cf2fa2d03
08f60be2300329e5
ee1cd74ff821080e
f5c6c21111f0d2f3
1f01d90af6264af4
fbf8150cf6eed008
f2d6110b0ffa1920
f60a0da417fddfc4
c61716fe010cdeef
15ccf802f5f4fb09
f107fe2bd63b3ad4
dbc442db3c01def3
611034eeeb0a00e8
fdfb011832ffe7d4
192ad115fcffed22
dfd804dd371dfa00
161ad91ae60a313d
f0dbf0ea2718f71c
f911fd1211211bf2
25e409cb1f051fde
1f02d907f5254bf8
fcf8140df7eed006
f5d6110b0ffb1821
f50a12a417ffe2c2
