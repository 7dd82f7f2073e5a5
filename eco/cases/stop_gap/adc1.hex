31f52308f14711e1
f8def6ff0de5f3e8
1c05f2ddf90929ff
bf0b1eddd5e80ee6
14152803062bf4c4
26e21fe826d5ea29
0431dd7d9ded0610
bef7b9d7f2fde4be
ff0b013acb3758fc
d106daf40d0f130b
0d0b121eeb0106fd
c6cc00fb03d7feff
f3e9f9061122f2bc
d21ef610eb26cfff
022c00ee3ff617d5
f5d800053af8ca0f
06f6e23edf1800e4
c7eef4c8f4060806
0a24b0e8da12141e
cacc160e0814112c
3e13201effd70700
161abbf0e300df14
21d419f2fa6ff4e5
f02e0fd937bee819
0e14fc1526131dfa
f40eeff5eed6df06
2738fad5ed2c35dd
f90adf9c08c40f14
032ae2251bf7ea11
e5fdccf9000bf8ff
f81800310c131435
f2d3ea0a2517d30b
17e5df2bdb1f0fef
c8e8efc5ee01fded
2132c2e6cf0af90b
06f7def34bf60acb
05f12ef7d935291a
f908f9d4ff31db32
1332e41bf12f25e3
f7aabf17011ad62c
4c25ef150525e8e9
e922fcfdc7efc903
24f4123bb80bfbc7
eee50bdc1d191a2a
e8f5d80c0f050707
e2f9eaeed6fbd7ed
411c1d02fe0d1500
e7fc17140712db14
0f16d6231411232b
f70affe22cb0e1ee
170117fb0a2c04fb
11fdceda4be1f1bc
ffee28f1e7311a08
f61cefd3ed1cf832
fb38d30ff3472be3
27ec06b404f7fce8
4f19ee1e0f00d30c
dfb5dede13dc1104
f4122c27f1120dc5
1b2df4f4ee25cd2b
181b21e112f21316
f407faf327c7b734
23080714f3ff1ce5
0e031df207c1e1fc
18cbf409fdff1d0a
13e1e2f421dbbcf3
1b0603f8d82328d2
12cd0c13f4b225eb
0132fb0cfe106ce6
e7fa08f7fef80f14
1fe6dd27c9e2f7e9
fcfd26cdfa06edd9
3c33f00c1002d215
c99dd2f011e71f0b
f50a2034071b1ac7
ffd0040fdeebb809
e4102c07af15e307
160af9f81fddf5df
2303ed511c0f0ff7
f204db12dcea041c
2dea3620f4190905
0429e6bd20b6dc18
2c4fe5edc04e183d
df1dff0d22ce0bff
1404040cf71c38fc
02fdecf0edeefd28
2727ec14102810cb
0ee304e1f328de1c
2955f25102e70100
c8d90dc625eed7ed
1910ee1beae2cf08
f6d2e911d8e2cf08
db071806a50de706
25feee041af8f7dc
350beb34031810f4
e1cefedf0539c8e5
f912392b0d3846f2
ddc9d3e232d4eb0a
250a31d9f0fb1d0a
f604eed82bc41119
27161e0c04251e23
ea1928cd11c30bf8
ef0cee05ef1209ef
f6050a0802e401f8
def3fde7ff1b4919
c008ee28190de029
0905c63bf51202e8
facd0ffa1c0e1521
11192c33ec2e46d8
0032f9dcecf5f0da
3823d11407d41115
c2e4edfb1033bae4
f416342ef43b37fd
e8e1d0d410ead8f9
15251ce1f7e53010
f8f3fefa29b2ebe7
2e044451c316310f
3708def2d6f4d514
1942142beaf2f713
b2d916dc31f1b9fe
134316dde016f218
e3d51cbd25ee02ef
38f1f721ee18fbe4
dbdd040ef5f8fc00
00f6232f0b22030e
e0ccd0f7ea000a28
031013f6ea0ff1d8
101848d005f3e00a
44f5d428f100362d
4000271f160aea24
14072b1cfc1d2ece
08ec060028b8ee00
221a3d5dc11a2e10
3806f1e7cbf9fa0e
12430714f4fa0f02
c402f6bfe9180323
1af8e51e1e403ac7
e6d7edbd27f8d40b
1a2af327f5f9fd0a
d5d3fa0410e2f0d6
302d062ee3f8041e
e205ee1afff1e71c
e0c62d18b9d33edd
faddd3bb12f4f0c6
15b1e50be1263af3
f1e801fee801e0f5
0c12d53423ee37da
cb10ff2131dd1625
122f0aec100909f4
00caf4f126fa1731
ff12e827210727f9
f4092bca19070adc
210c0d0af42d1d1e
e8d20de822e7d7c4
26090f03fc222c09
c8f6fb152ef0d1eb
081e141fec254ae6
f6e807d3fae0d507
0e1be314f91a1e2f
ebd9011519b6f700
fcf31dfe181905ef
ed1615d42326f7ea
ba3cd40ad40b2d07
dbda02a026b53705
133ff410e905f9cf
c62dfff41f03c01e
0104110c0ce415e0
dfcbf6ec03d0d1d2
fce71701e7d8d501
eefff0c4f607eae2
3eff0224e1281afe
d0f0f5273909d50a
051ffe15eb1e57f5
06faf7d3ece5d905
f91aecf201302930
f8d4f20907110810
2c3dea0afc0cf00b
eaff0e2426d8d9f8
1e36cc32ccec40e6
2dec130132be0bd4
04394317eefc1df5
ae0f11d1f0d4ddfb
fd17f945c105e2ec
2ce4bec8f10eea21
000e063f00f11fef
d30f0a0ef3f8c2ea
02fcf90cf4e22a11
ccf416d715dbe8e2
f5d9070ffe49e4e2
29dccc2b2dcedfec
1f18e228e9050850
fad5f90c1e0df9f5
3636da000aedfaf9
d9ec241818f3dc10
1439c529d2fd3cfd
e5d32eef04d5d729
ea23402d23f0f1e4
01f104e640e2e9f0
282006ffd01306ce
b1e5cad723d3d2af
0d201502c925edf2
2cdcf4f3f51ce513
12dae03ddef32015
dd073b19f631cad9
030df61f164003dc
f0e6f926de1af3d5
f9eddaefe3f8ec1a
faeafdd80ee8f9da
2bfbf627e8fa2af3
f3f3fdd138d102ef
1e17f9120ffd1afc
ded836cef4f6dc32
e93c342918edf5f2
13ff06f148d7f5f0
293bfe01d30924ca
e9a40adb0ddad4f2
1b3b0c2fd0fc1e20
bbdfedf91c19f8ee
2724affedcf03303
290123c0ff041d15
ffe4f7e7e02b21ec
fa10f5fe2cdfe809
ecd50d27f1453e05
d3fe350d17e702e7
f72d1309deeb0ffe
f5f9c0d7fedafff4
22540a1c0a1d2df0
e0dc0907160502c4
1813f659f3111c2e
1346f0380645eb1f
0415f239f50f11ef
11c509dd15e8dafc
05281423dcec1406
d8e3f6f9091deae0
1a37b6f7e7f332fe
f5dae3c513f8fb31
0f27c63ed329362b
f30216ba1beee218
0f1ef110d90d4900
05efe80f1cfbd324
f91b091712f7c7fb
e50d0de2df0ff935
031521ee0b13153a
2df905273ebf2baa
e7f9ef26e91beb19
e7f0fde4f83eecee
02fbe4f9dfeb1816
e3c308ef0605c902
4b2ed427c92c04fc
11ead9bd119ea53e
e116d5f4ece8160a
f7c6c5c44110e51f
1927d024d7274418
f4eb22bc24eff310
0e21fc21d9013416
f0df28f51105bf00
dd16da34f71febd2
e316b1d01df10105
1f17fc24dd23d417
f221140f30d608ee
0b1cf422f0d32a09
f4fe30bf13db0bf3
12edcc06df3b2e1c
12d9dad30d0cd713
0920fd1df50edee1
fbe116d22118fbda
d6f9fee6e2011d0a
c9fa3b2315ecdc1b
f04f09eb14ff1117
c0f2f1fd0614c2ee
0c4df207e7eb1f03
eeb31cdb0e13c0ed
e305d330f822f4e8
f226c4bf1ef90b1b
0d12eb1ce612c80f
f0cef2ef03e4eff9
0b12195a021643ee
170116d41f30c812
1df7e9e7c4f9f6f8
f1fa1820f01be1db
140beeebe1080bf9
d8d5ede11102cc27
1b2d0703d42b0906
0cd217eaf924f1e6
13e91142d61a1120
171af6ddeef01a34
f71febf9d5f32c21
41f806dfd6b802cd
113ce94006e7d01e
18c921f616251c06
03140824de674446
e3e4fcf20ae502ed
fb170d4ff92052e3
030336c72e26cd09
1df1ddd2c2fff7df
e505dcd7ec060e01
29fd052bfde7f3f5
33d418fef3e41bbd
0635e7d3bed5eaea
fdd5e9c7e5ebe5ff
f7e5f4e91502f119
edd20be200f5fcfd
2921e515e010f2fd
10eb1adf0f22fcf5
04373125a90133ed
e2011dcf181ecedc
01fadfe5de4a2524
12db271906baf7cb
05b4ca1305045200
f71aecfb221ec7f7
07610b01ab195917
f605cadce907130f
1604f21ef3da00ee
2bdd2bf3fddff9b8
fd2ff5e5e0e0d8f5
e9f221ef40e4f1f8
121bd61ce2063117
20e5f70deefb12fb
0402e906e8631b32
ddd503d822fcfde3
434af518da232fee
16e9f3beee14f4fc
d104f51bec03381f
f3fa200d09e9f602
0003c13dd216000b
0414edf838d7e108
cdf31c2e18fd27fe
efd6fa44ed4cfef7
1fe82b29c8f70f2b
0aca48f00722fbb8
3814080e0fd4f9db
eade1e072ee4ea03
0e20de21e40c3f20
1ad3fe0efa090e0b
0d25fe06ee511c36
14e505e84dd4be16
0ff1ed44df0c1f09
b7ec04141c1f240b
03fbfc0303ef2715
04bb16fd18fbbbd3
02192c2a0b4915f7
38f427e5fcd2ebdf
dbf5d82121fa0bdd
ffe3f6260c26daeb
021fdafbf0090623
f3d6ee06271ec2f9
1742cf0fc7ebfe17
19efdadb3ad9f7e7
26012a0ec82018ec
c805eef0d510e3e4
1027e83ed8dbd40e
15fb0af33fd9b817
0be4ff3de6f81707
b0de1ff9171a200a
0600effd0b00120c
f8d819f3f0d4e8fa
0528ebf9d82d1a19
f210ffb344fae6d0
2d35062410dc052e
d50408fcf7e105b9
e0e1da1ebadfdff5
36dcf1e1ec08fd26
cddc12cdb3042404
03bd49081d04ede0
0720f534da1519e4
e1e2f4fdfffacccf
10fdea1fff0433ec
01ff2d110a120b07
192cfd0ef1052c01
f2ba13f0f72015fd
0f1ee70207fc4ce4
f1d726ebeed2e4f5
fc25ffeae4181019
f00cf7993b13e1bf
2b45f22413f4071b
33e7141b05ff22f5
031d1e1ddd0b481b
b608f2e0f41deec1
def31514edff5108
fca913ef22ecddf6
0d29fb19ff19ebef
e4af08e61d1bf9e7
0cf6e0f8f31008fd
2a0338d40e0ffdfb
e517f217e5f1f70d
390d141629d4d2d9
fa23e728c60f16f1
d53a211d20fd2e0b
58103422182308ec
09c223e40bd5d5c0
0633fd1bfce30e32
1eda1e0e160322d4
0f0c153beb075c0c
9ef0f3eeee17dace
e3f5fe13ceff3a01
f1f0fecdee210fed
fa14e7c1d0e41922
e7bb3dc740e1f4d8
191cbefdfee0e71c
221ce6f4460cf0d3
fcdd1053e92223f2
161f03e7ffd94602
21fa0e16d60dfe0f
2bda2cf4d604ebf4
ef17012ff40e3a2d
f90228db4eda2d0a
045a0d11e4e00805
0fdd0c132e03edd0
d937ef15e7ec1d24
30f41bf8ff06b217
ec3f1e1c1ce93000
d2dcf5d1e8040bf4
f012e0b7dbf7232a
f4c62ed542fbe5d1
2223a70518eeea0e
01e424c5e805d203
1e37f910e41ddbed
ece026cfff370fe3
18d0ec300115e43c
29f54ac54317eaef
f320f10fee112116
18cb04fa24aef025
fff30af3c7e3090c
0ad5f51812101ef6
29f221fed34419f6
17e9e8f4180eeee7
e038f021e1d6451b
1ff41a17cc33f312
d826ef10f2fe123d
dcdd33fb26d7dc02
4a0b1ff619fdf3f4
06c722cdec01c906
0c3dfd18fd11eb0c
e2d81fde202b11e4
08def81d02fde42a
13111df315ecff10
e24df4ddfbd4382e
eefc220cf3e3f6de
f9f2fbcfbd5a3c14
02e010eb4f1618e3
1c0bf22203f32c17
feecf0d84ad324fa
f305d9f2f1de19e2
14ef1a0b122b10f9
1213df06c9091947
f6ce54fc33e5dcf8
f03dfd34eeffd520
fcbf25c0db281ef9
f4f9db061edbd809
10df06c5f205c4f1
08062917c6022609
021814f525f9ed1c
f23f06e519db2845
fb1020f0ecf104ef
021208d6b451421e
1ad5fa18150de2e1
0e310101bdfd01c4
1c01e9e028e1eeb6
31eed403ffe5f70a
f4f91ff2fa1bf2dd
0822a91aecd43401
2adc1fe80df91af3
f6bce327eed41d2f
099e03e50731d61b
c34d0e1c0b3d350a
efe90c0408091104
1cccd436fe0c230b
201304e732dc1be2
310e1a1ee502ff42
e7ca01140ae0fffb
eb15eb07b0fce0ea
06c702330ff5d5cb
f81a0806bdfe0dd4
fff6f8dc32eef5b8
23f0e9e412e6090c
16fd18e1f2d517cf
2ae1a2dce327f302
13cf0a18401fedfa
06f91a1df231fe34
fad61acd19f1e2e0
f02a1320d1fb2d27
05d6fd06071c1501
151af00aced910e8
13eb35bd244ee2ca
222df9f6d3f6f72b
0b391bf80e18f60b
e2270d30d1061809
d9fc0612ee06e12e
2335fa39faf9eded
511000fbd3fd0de2
f122de19e7de1432
10ec20e6e4cc1cd9
1cf7bad8ea1c00e8
2eeef6061531ed04
04000e23e9241a3b
fc1ff6eef62906fa
0cfdfa0507e2261c
e2b7f2e919de0cfb
0507d7e9eaec2547
422130eb1001fae5
d01fa00dc4b71608
f109351f1c0a07fb
d5451421d4cd2cfb
2416f7f72ff6e8e8
2e1f27d9cfe4f737
24d207e9362eef07
03f9fb27ef36ea0c
1fdc13a71cc0f116
2435f92b2de4301a
f6c44b1104100bca
274eca11c3281321
ef1114eff3190901
edfd1206f8f92c14
e8c2dce917e507fb
0cfce9e3d6051830
100902ef18e8e6cc
07452b0ff6f63bff
3be224e00e3acbcd
2122b9fc22fe0a59
1de12cdfff11f1dd
27f50af1e7e12bf1
edf31af41ff828f7
0b04e4d3cff62219
2dec1a04270b0c0b
ff0500dde81fecd1
020a39e5eef6d304
ca2a0320f1c8d1fd
07d2df090c01f508
f733e5e5efe0400e
10faf7c70bb91fbd
1c0ae51eea0add06
fc1afdd80fe9f2b8
e9492a25d7072bf6
39eb22e30f31d9cd
0a0ed413220ef75a
2cf218a5153f05f1
1c07f125cae81709
2ad1f2eb19fff4d4
e11eb8e0ef04481c
5cf01cf938022207
f50de50cfad3f121
0e151cecfbfbe9fe
121d0346dd0cfe15
fbfd254c25191ef5
ec07fe3ad2363d23
f0d421f315e0cdf1
291eed010cf41a15
02e133f71c0800e8
52fb091defcde908
fec80040f20e19f5
02fff4fc14070614
16e71da00f3110ce
3104f526c9d81117
36d2fbf302ed03d4
c836c1e6e2f93116
0b0518fde63d05fa
e51ebbf117f313f7
18ef22f11ef3f49e
f931f10fd8fb112f
1ee21e166e0705f2
faedcf140c07263d
14d209fbf4fefd0e
0fe40cfbe10cc2e6
e7db00e1cf33ddd2
1beef626db221131
d110fa134df5ceeb
c9fcd830fbd914ef
09c21616fbf2cbe3
ec40eaf0e3fa1ad5
e3fbf5e82910f2ef
d4fde001e9eedaed
19fe3708fa4609f1
eb2ec0ff0f071200
1109eff30cf7feaa
f622f913e2f7fe37
20bf12110e1a1ef7
fdf01fdbf423f500
23dd3b13d20c1f0f
02f9e013d82ddef0
f11d3ee51017eae6
e21db9f2c9c60f2e
26060a003101dc07
0840d804e0afe10c
f80118f12525e2e2
fa1d32fbda1be30e
1cbfe6e10e0af6af
18e60be4eb0b580f
e4062ef2f200f3e6
fa42fa140235ce0b
3cc018bb2203e5cc
0de9e321cfe32c0f
2ead280223231a04
0af417f0150301e4
26da2d1ec5101c11
e3fcdc09ba2be6ee
d8fd11ed03e924ea
0ab9eb03211af4f6
31d9053c1d3c0b11
c130f31104f7eb0d
d7cb1cf9f90aefca
dc2ef52fc2162609
2a17f8df1ed91900
f63eeb19cf4c2c37
00e5192919cf34d9
f91aed09eae819d9
05e91cf8fd13ccdb
0a04c01107d22d0c
f7fdece8130fedeb
0819d914b9c1072c
31cf2f01ea0cbad8
d400e0fcf0d012f4
d3f11deafef01ef4
1eace6f71310e9ee
26da003c3a400c0a
be36031f0afcdb0c
0ed14be4f0f0fddd
cf37d32888f607eb
eb0be1e80aa7f3d7
e20dbff6f2e313f0
0ff9f3fbeb1711e4
fa29131200eef8f8
f7e64524dbfee8da
02f5d0afe2f8153d
0cfefcec0a1e05ed
11f3e312dfe7d71f
3fe4e81e162eec00
dd30e2fcf30fe412
23beded5270f14ef
fe02e936ead63819
f72a2403073c16f3
f918e4fae41c2c2c
05c84ccbfaf703d8
e145c31688d707fa
e503e2e314b1f3dd
e30db4fb02f114e8
f90727f6fd0ddcf7
c3f2d3f3e5f6fd11
0514f3eb14e6eee3
023cd12b1006e939
eccf102dee1110fe
f6f2fa1706f4ee20
33ad3e212b59fb1c
0615d6f3ebf40751
d21d021d45f121c0
f94eebe3c315ffea
18f50bf0341be531
01f7f334cfdc0615
14d1fddaf920f7ec
08f8def1e520f8f4
51eb1afed5220ce9
0bf3e5f202051213
0d0143fff21be4e0
d9fadc03d00e0506
16f304ea18f0f2d1
fd4bcc180228e926
f9df42e013d92cc0
142905ebf2e922fb
1bf824dfe4e9ead0
bcf9bef3dec22be3
09fe000934eddf23
12d4ebe9e411f209
1ee52b01221ccbc0
db0303bcf9ede130
1903f10b162f3207
d4fece1832dc2527
0c0b2fd041f6fde9
013ff814f305faf3
00da1cea060de8fd
19f9ca2316f6e40c
22edf3c7fc09e0e6
144ef2c2d7c60b3f
15d849e208cf2ac7
162d02edf30110fc
15e92300fae5f4e2
bee8daeed7c72be7
090012141d1107d9
f113e021ff0eea4c
1d371ee82005011f
fd3b05fe1af72321
0cf03208d2d514e0
033bff1aef00d22a
090714e61f2c04c4
dc0ab8eae014181f
16df172b2e1ce9fb
f8171adcc6f025f4
17ad1cef00144fe0
4704f511bb0722d3
262b1f120603fddf
0f51ff06f5b50a16
09f2f9ca1e2be2fd
d3eb07ead1d4fd2e
2519202318320ed0
f00add16f915014e
1c351af21a180b3a
f63a12ff1dee1d1f
19fe2a130d204cfb
23f2e2e7ddd906dd
ef160ef9faf24edc
0b19d6f110e2054e
29d92ffff8f9c5d9
c119f90bcdeef208
27e5fefecf3820f7
da02cefc13fe1af6
e5d91d243505fbc3
b9fce31beee0f13c
00ebdaff3801c4da
091af11dede03e1e
e1f00ad5e4eafbef
c102c235b00ff8fc
0de70beef31009c6
0019d805ffdf07f6
1efb171c25194eed
28fad8f2d8d90eee
ec0a0de8fc0762df
100fdce40ce61948
1110050f24ed1a13
fdf5e6e905013efd
1bccf91ce8fce1d4
e5e9d723fb0dd526
d0124b350307c4dc
061904132de21408
25b55df2213ef6eb
f3391c210441270c
0ee20216f21e20d6
e711fbf90cd30826
330730122f1bf9ef
dc0ce516d7f3fc06
06ec12f512051000
fe000b4dc5e0d109
31eb02cc3e2c0bfc
162cecdcd1dbdf22
2f1ff42a1efb1601
f5f1efef1afb2813
1ddbf21af0eff8b7
ded5e923fd04d828
24072c1cef2a21f3
e52bf0efece4fa0b
250d3df1ed01fbdc
da13c5ecc9dad933
14e0ef0c0a3efaed
c7c829e2e92ce3fb
100f00231321ac19
0151e83829101224
f7d612e00e29d5fe
d106ea0fd613d9f8
ece2221fe1030fdc
e35dc8e9ae091124
0deceaee152ef702
1d0600e3e6c91336
ef0d52ec07f9ffff
db02fbdc15e3e412
2c193c0b042a14f9
e427eade03d0150c
1d1746f2e6e5f9d4
e501ccf8ccfad12b
24fc3f27ff2aedf1
2820f7e0f6d61dde
38fffcd5eb3ee7fb
fd31f41105f1ea46
2c1a5030ee2b01e1
ed07e83fe618fa3d
08e8fbf305153603
0de6e9e0ea0610f2
1019fe3e041b2ce5
e4ef1704d800f341
ee2a260439132deb
d631e8e709f4f513
18e61cee461bfb08
f51f1507f30f0bfd
3dac0a19c7032eda
18feacd4b4f0132b
27171231f831dcdc
160b0bd902e919b6
3c0a0fcbf538d5f4
0229000de3f4ed49
fe012833100c17f7
e944e61be92afeeb
f3263d290f422d1c
ba04ebdefef42050
20e819ded8f6e9ea
cb190729f9111516
34071d1328353cd6
0702fd0103e1cfd9
15f42aeee00c16c3
03e126dfd9d6f03b
f7e925532202ffe2
f6f60d032cf4ea2b
1afc42f6f73e0604
0805e62fe2282cec
0ae6e2eb571f11cf
f800c6ffe8df2b16
06df2636ff0b22e2
ee47f00fec26fdd9
ff13211d12282f1a
c213edde04f53651
28f61af7fc52f1cc
f827d2efb6c0fb29
31b23340e9f7f3e8
081615f41cc9e20d
2003f1fdee0d001d
ef15f9eb0bf20a29
160e5c28261beffb
0105f8f720fdee17
03040bf303413ffe
c814d523edc9df4c
052c1de82dda1c1a
f11e090a0227fbca
16001f2f3e02d5cc
0717060d2f17f81d
19cd14e30ff1f3f0
03d4f9f9cadac55f
2ef010fdf12ce6c8
f937e4f9c5b3f82b
38c43b3d00f8f90c
0e2b0cf41fc8ee05
1a06ec29e4fd10f0
0925c2f2d2c70306
1bdc4cdb323f0305
070e012f1be7d703
0eef1bd80808b90d
fffdd6f0eacedc2a
f1d2ff380b26ecd0
e31a25d21341f109
25f7fa06f9040fe6
04fd00fbfeff341f
1a1bfd47010f0a15
f31eff251c0ee22b
62d141040b2826df
03f0e326d6e4ce2a
414068f312fbddf1
0f10ec0ce506e014
0c11d521edf60fe8
0b1fd3ebe8cf0d08
19e733e633440cf3
0121f41e15efd4fa
04fb21051b05e7a9
e303d404fef51212
2017fe2d213b12f4
1bcf1241dee8080b
34092006e21614d6
0c19b008fb18283f
fdcd190e0f1e4b05
0b1fb0e321c6e8c4
2bdce71d4225f900
fb1ff5f8ec04d3ea
0bf52e2521f7141e
cfe4ec02ecf9f82e
50dbe8181111fda7
ccd7000b17e7d8f1
fcf82ff3133119e7
f41919dafbd5fd29
040c2eeb1eedf3ab
e206d70309e4160d
2215f83525300305
14cd1548e302ef19
d8e41f10f52fffa5
c5f51b382edbfd00
2d003816f3210f04
c80ad0f0dfe61525
2d1215171d1b37b9
e3f30a04e6efd5de
28da3ed651141ec6
e4fef3cbf2e2041d
2d37221ff1d11dbd
e550d52f06c9dad8
0efa1918110eff0e
0e2a03dade0bf3ea
1be72532111c07d4
c1fcf5d9dd463227
eedaf5fbee1bf4e8
2b03fe123b05e22a
eaf02011f93301a4
d8f5123c1fc30629
24df3f0afc1f04f4
dbfef2d1d6fc041d
f9f6feecee2e1caa
e2f5fb09bed5ce12
4709302d4921ed08
d840d719e4a7f905
0d1608eacc0409d2
f906eccadc0cf32f
eafef6061d08f0f7
01050ee92fe2ff22
28e2e6fcf4e40cfe
e5f6d1d51f03ec18
3307261cd0e4182c
d449e3021a17f936
3f1c001818dff015
371ef00aefc8e8fb
07fb071f211ffce8
e0ddbc0df6c9c916
effe1be2e63d0db9
dae0ee14e2c0d6ff
37e5223c2e11e008
e14cd31ef1b1fbf4
01ad1bff0a3006fd
e9e8e1f6d40309d8
40f92cfc0915fce1
f205fbe80bf142fa
fe0df81d16e40104
d40db5fb09b6f430
211f04cb2b3bd6f0
f6eacb241600f340
14f3f8f208e529f9
f327001a01daf70b
2fd602351f230dd0
de0d21ec09fcc6fc
090ef6131808f2d2
e4c7e4da32e9e103
de141027091f05d5
df05dcecf7bca915
f3ba23f5ff2518f8
f9e2e9dee41104dd
49f82df1070811ee
d106f1e8fce32b0e
d0030017dfe61df5
fa13ec1307d5fceb
3cd0db0e2c1737bf
1e1cd54208f72c04
f8d90006ebede9ec
ed25ccf42924d425
2a131e24172143f7
dd34d4ddf9ebed0a
1feaff1c23e2f5e3
dcf6e0f007cf0933
ea0d0e22022906ed
eeec07dc31efd9ea
0aff3ee52b240203
0cccfc3115c1e4fa
5e42052912f82a05
bff8fbc507d001fe
dff70307dfe50ef4
e90deb19f7eb08f4
2ec8e3fd38243abc
1f1ede380ff92908
4ccb0302131e3c22
0a33b40221f131fe
09f53efafb3de709
25dc07d4f8e6eb05
2fcdded70c03deb8
d20abbf712b9fa37
1104112112010fce
050bee2ff7fd2511
f0e8164c24261fde
04eff1dd07fd0606
161be9150e2334ee
fef809f90addc717
19fb4115111412fe
f2f716f7e4ee020d
42141841d51f2dec
e9dee603bb22bb04
52d603fd02192a16
ee34bdfc26eb20ec
eeee2ef8fe2ff4f9
16d313eef7dde706
141702160f3414c8
e2fcb9000cda0108
e0c5f7ccf9f533d3
da00e3f6f9d3ec32
1af1fcd203f9ec02
11f4dcfaf111ed2e
12f45628dd14e1e2
e4eb00f021daeb1b
fbe8f015e8380f19
d7e00beaf2f7d0fc
19202b2712090b0a
ee16cae6eadcedfd
f1fcf6ed1142f732
e0ebf009fa211b10
fbfb0633fb0536ec
b72417dddf00130f
1e04051c093f1dca
ee04d50017e6f322
d4cf11cdfef336df
d4e9cfe2ebb1e129
132702eafa11d8eb
1e1bf30900f407da
05b20b1c10060ce1
a906212b21e11023
204bfc131a1a0efd
dde6c8e32c1dfaff
16e5e21fed2b44d3
07f7fae00dfddf1a
0724130ded691104
cb00dedaeee5fae8
13c3f432f91b19fa
08120ff1e111f833
d4161bf80a1cdbf2
e831fcc812f6fc11
132f1228e44a191c
1735eb01fff2bd1c
1f30151f0614fefb
13ead6d9eeddcb00
e6173c22092221ea
0523d6ff15b8e5fb
fffbd53314f968e0
02e5f4031ef9eaf1
14eb3320d92edefb
fddef2beefe907d7
150307c00a1162ab
d217c90722cbded7
fe170bfe2531fdf4
c0e117b812ed270e
3119e718131c141b
aa0f23e311070327
12e9171bffeff0f8
f41af7091fd204fb
053a20ff1012f701
0bebd4dcefcecbeb
f6144619f01804f0
0115cbfe0fd2d819
26da230fc215011f
0ae8e0001fdcd203
46022318d7165b04
e1dc0603fed219e6
f0024b0c3209ed0a
0018edebe4f9c7f4
1406d914ef570912
0df7000723e3d7f7
0c0cfd080412cc07
c749f9f713eab230
3018ff46e33100d9
e6e6082b06c7dff0
2d021c3903dc31a2
f02b0304f4140a15
0037f90a09fe0ebf
e336ffbff6fdef2b
38db230ddb1a210c
10f4c6e32be3d603
3905260ff02c4bfb
e3eb0b00efcb15fe
02e43925211205ce
b5f731d818e206fc
020f3e1bd60230fd
cbe2b90d1ac3140f
2c2ef6cf14251009
0a04f3e5f101f120
0d2e0943e7092bf7
ef2cd715f8f6a2f9
0c0cf2f7fbda2b29
fb4cf2dbfccdfb02
03081000fd2f0b05
e4f8e703fb06e632
cc1bdd30032c4506
d8f8f5f903bee414
2d000833ef40dde0
e81310f307fb1226
13e73c261f0807c6
a2f026e823cd0ef7
2a113320d2eb2ce4
d8e2be150ff22015
391fe438eeeb262b
f2e10c18f5e4f40a
fb2f1117c54cc5d4
d5230acbfd0d09ff
37e30cfeeb1626ac
e5e7fce4f9fdda00
18e9e70e104151df
bb1802f8e50dbf22
06321625eb050711
111f15e60dbcd8e6
08172a51d80f2712
0242bdf5230ad8da
231e2bfc0ec513ed
ac18ed060cc8f12c
010a080f023cfff4
2316fb23fd1df800
2c15ef45ebfc1e3d
f9ec290219e9e816
ff311000d744d9c3
c72f0adbfaef0dff
16121515cd1af4b4
f7001add0bf90c27
0acd4a16de0a06d1
f5ddce12f707cdeb
eddb15ffc94740ee
cbd6da01e21100d5
2017182543244710
ff2404df1fe2ff10
0ec6d00aeb3208da
fbbdf6f73cecd2fd
080819dbe5e40220
d7e22bd805d0fbd7
1f0dfe1a16fe26c8
f3dd08e4ffd71525
21e0ee121d0d0804
e9062af8f808eafa
2d2c1825d302fdbe
caee1aea0ff4e127
22d84927e9fe00c7
dedab715fefbd7ec
1cfeeb3bfd1d35f9
1ff02102042a0243
19f72a19e8f50cbf
f7fff109eee1e926
f2c9df0bf4081fc7
d6e2e9fc078804e9
f300ec15e7201e15
d1f5e0df19fdc9f1
fd091a3ce9302002
e3fbe4e525f8f7e0
2b10e41d35eef1e1
e6d1f109f0f0eded
0b2c2ef7c710e3f4
f1c9bfd80beb0921
4f05131702d61dff
e421f5241dcbd5bb
0e1cec2df61f2fe0
110309da042fea1d
16f1271eed0523ca
0efad909ede0cd27
0a04112e2f2f06cb
d9e3e3e3fcfc2608
ed3d122c1904432f
0a153ce7fdfff304
f81b16f0d2122de8
caf41ee8180abd28
37de100326d8f7e6
fbe0e2df1c99c3e0
252ae709f8122b02
d122e60c0e0a0509
f00b0b16111228ee
f70de71666d71704
272bfe1dde05291b
0918f3cd09e90b1b
efe40125163a06d2
e9e1eadc1cff0123
140e12212e4a04bf
cee4e1cd12ef2cfd
d7361d2225072d27
f4113bdd07f4e8ff
02ef2830e73803fe
cbd8e8fd11051c33
17090be7f8ffec11
d7eb20e110ea0631
2def1b0aeb0933ec
eaeceb110ccc0003
f4e40427244914fb
d213d4fa14b2e3f9
f111fd2826f1c2d7
d9e116d7efed070c
c6d8f3d6dee940fc
e3140bc6201e0306
1335fe1604064502
cdc42dd038cebdf7
04e22527281a3ee3
37f9de0e060ce5a9
03ed411cda2c0503
bbe7d8f81eff083a
2ff70bfd0f03ea15
d9ea14c41fdffb3a
1127e8fc11fd12e3
f6e1e3ea4d101400
f5ceebe00bef53e1
ec17f5e311d1ee36
360be825f9fd12fb
10d0e7d020f7f511
0e053422f10027e7
eef5e9eaf5fa07e7
f5ff1dd2ff3546fc
1e0021f23bde16e1
0f0bd23fe0273e11
a0fe17eb08f9facc
011b0cfa0ffac307
dd0416d0e2facabf
171c28fed060fef2
aa04ff13e5d0ea17
112eeb12140312e5
17e7f6df46fa15fa
04dae9e10c045fd8
e926f0da10e2ec33
0f221118de12fec5
a1c8e2ee01f5ca14
0f09ff070e0afb14
1f20e4f40f13c2e7
404d0206fceee0f9
9cf3eb05facedaf2
04f6fdfa1feb1e0a
02e7fcbffcb90706
d1e0ec32f02d30f3
13cde6f529ef04ec
11de2650fd25fc0a
dd0610fa221fd919
1fd1060e11de28ff
d4ccfddc30e2c234
f6020811d41cf7eb
fed316e432dbeb14
021d1e14ed21f3cc
a4b2ecfcf803b007
1e0bddf8ff08130a
0b13efe21b07d2eb
eb451705f5eaecfa
f51cf01f32e9f2fc
3be5f423eb040ee3
2e14ebf907ead722
3f4411f133fb1c09
fa1c1903fd070e05
0a051d51db22ed3a
09131ca90413d6d4
2c09eb58001ffae3
e1d1f50029ebe305
2230105c0cf24ccf
daefee1df2d2cfe7
f70119fe151c1f40
f4ca1bfe28eae627
f3f3cbfef11d1ec9
fc0efed213c41c05
f6220bf3f8e1fef7
eb19fb2023dd0403
23f5e145dfeb1ff1
1513df0a1ae1ec32
140dfc3ef7fb3228
efd8edc32bfaf7b9
0012ffecef132cd9
eff83c363bfafa32
f6111a35f3fb3ef1
e2a6dbb0ff15fdec
2517fc0ee522ecf5
e7f3dfd4ccfebb17
02102ef9caf71926
1ce713e5231ef307
1c210810e4410603
000218e30af302d2
2f080deeff3715bb
0a0a03bffdb3e121
f0e8f7df21373528
c7edf9fd0cd6fc26
1010f844fcf42938
f0dbf1b52bedeccd
0a0efef2fc070ae6
e110302e3101f811
364703d6fc0348f1
fdd7ffeb17f21d16
fa3706f80611162a
e1ebf7cfeaddd9ed
0cd21c0be70cfb22
c706d2dc09090021
1be5ea46110119e5
c513abf43ae203de
d91addb6d8fd20d2
29d52beaf4f9eedd
2b09254201311af1
d9e8f8c7f0e7d2e9
e9fac13bdb142ef0
1bd3f803fccbfaf0
d71f0311d1f1181e
c71039ee0f10fe0c
253514c6e4ff50ff
fae3f9e224f30425
02301afa071b0e18
d5e1fec9f2d1d8ef
16fff12cf55d22e3
f70bedf205eade2f
3915e725eb1d170d
dfdb10c119e01818
0b27feeaf1260323
d1021fe404d51bed
29043af6e2e917e9
3bfefd330f070d13
ebfcf71af1143c38
1fc716f6010cf505
1f200035f717fdd7
dd1a20021fe2aedb
04f43434e8de344e
eff0f2cc20f8edd9
fa2efd11baf3e9e7
ffe134e8f1eab5e6
0704f333f66827e7
011c02ed10ede73f
4516f21aec161617
cacafcd21aef1216
3a11044635ea14ee
d7f71cca1e01f7fd
04fd0335e9fc0031
ffd9ea0d1a0d17b5
e547342ce00cdeed
ece5f400160bdf28
0716c63e0bdc28e3
c917b6daf01e0be3
f20dfafce61f0dfd
f00918ec11f3c41c
fb2f1514de0129e7
14060af433d1c7bc
03fe38eef11d20f6
e7e03cd9dd0eceef
fe05f0e7db2bf8d6
f7b4d8f011efbef3
451c012e2fe50ff5
c4030dcd1c01f9f7
0515093fd7f6e41c
09f3dcf30d112bbd
14dfe909ece6eceb
c0e4e50730e2f0e9
261319171cfa2f34
020406e9fac8d8ef
3105d2fed02c12df
0adddb16d8f3ee02
2010c74ef74804d5
f5dfd8f7e80cebf3
e24aeb0cf50f3747
f5d4fe053201dbe2
f0130d5a09f6f508
d5e1e1e7f419cc12
0d51e107e50c26e0
e80f09de1bfd23f0
e1f7f522a3321125
02ee00c110d6cf3e
05eaedf7e6d8fff9
b2e9f3eb1300ede4
240c241c1402352f
ef1ffee80fe1d6db
14400eee055b011a
f4e7daa1f508d7f1
0a000a18fed0ef2e
db08faf517e9dce8
f3df0bf6c90f01e0
c5ea0df94ef30100
261eeee604e43df2
11030812612ede0c
4833ea1be3f51bec
22020b0afcaecde7
0404e83937202922
f1ed000637031011
cc1c0ff709df0dcc
ebd41aaf2ae0d9d0
ec29012af220ff0e
05f218f222e91cff
0b400fee0e5b1302
fc05e997f802d5d9
15eff715fbe0f82e
eaf104dcfce2f3f4
cdffc423e1f8f025
cd20e4fc0909feec
156bf1130b1631e5
fea4ecf026cee0e3
08f0d1f3fbff31fb
eef32310160ce407
d6082d0afa35570b
fed204ce11dcc3e4
f2f11216fd090209
cde7f3040a12f4c2
f9f6fe1d03053ff3
03d8e3c72dd5045e
0e21fbfae1f7fcfe
fc01fdd12ace080b
1b19de25b1f42f02
b9f619dbca2921e4
cb15e230ecf9d93c
e809f6def22603fe
10660d18fc1539f3
20b2e7d81ad2f3e5
0825eb35ce0834f6
f901fe0617e5e914
0026ef2d022b501c
d8230cc700f1cef6
f0ddf6260bf4e0d7
ebe50520df10d814
3a210748cf392623
f6f10321e7e8f9f9
0f0c0a080a15e701
2bed4d0617e2faa0
e4f80c00f1f82f53
14260ad64edae506
40250925e13143e3
07d9fd0b1c14dac6
000cda26d9fe0f0c
fcaaeadf4814090e
0c15e02edf0f25fe
f7f10bf513050820
0520e61c0925511b
d44514de0eeedcf4
0c1d3b28e01e1e0e
18b709c8ef01d5dd
150db5eedf10f8eb
cfe450c320eb0ec2
12dddafcf2064ef5
1e00d60ad9ceedf0
fe071f17def4f54a
07f1f1f819fec513
e9eb0302e516460c
02d6e5c91800ea00
06161ef9e90522e3
d11504d128203e09
294c090fdaf9ff01
fe0d1eb61bf8f4f0
ea34e3ff07df0d19
e1c7f3f12bea002c
ff234d34d4171623
ecae18c2d5fbcad5
0701a5e7e73403fe
e4db50cf20ed0cbf
fb331c050afa2e10
2405151d151cf707
1a260302cae302ff
e5efe1f035fee4fe
08e21e25c9101116
c0defc1f10dfe333
e225152cfb33d541
2ffce0d32a0edede
322aee3802234117
19d9eefbf0db05f1
eb1be4330ff71d04
fd101af9261004fd
11d4a814e1e36725
d1db27de0e0800d4
043dc717ed382ec4
23daf7d412f51ede
ec3a1d1111f4261d
0f1817291a30f406
3313ed0dd6ee120d
f8fcdae736ece5fc
f331d34ccb13f631
09bd3ae317f0e848
0f29e8d3a723262a
e2b436ebd913cec3
38ffe716eb1013e9
f105f9f20c2d04bf
f21c2d2631e6f008
ed090ec60de311f4
f7fc0ff410264a10
fdf7f3cc10141d10
0c141c32aa141015
fce90ecafefaca1d
373bd41bcb03043e
f9fffb19280ce102
01e608faec241f31
1bfb48e70a12da0b
f040e64ee11a0031
1dc810e608e2e245
072b04b8bc252415
efc349f5f210e0c0
21ddbf09f70333e8
f8f40ae32ed4ed00
10defa48d81202fe
20ee19f30526f9fb
361d01defcf1fc2e
1ee82ce92916eb3e
0b183b16fcea411a
29e7250b1801d5e9
f538ffdbd343fc27
dc9219f119df2315
15ebf31df02d28ff
f695d8e00bf8ec06
1d285f3a08cf0327
e9052ad6201eebe5
002bdd1ecc010bf1
fb0200e8110103eb
20e4d010f9fb20f9
fe0303d024c8e7f4
06ecde3ddb280ff4
2501270d193902f0
f0f9cd0ad30cd8e5
2ff21ff108b8060d
14133733f31bf8e5
ecde13f007f3fbc0
e808fcd4e513f6e4
c3d61d153724c6e2
0349fb03fcc8f724
1db149cc0ed1c31a
d40b0d31d51532f0
fcc3f4d54ff617c1
f31ed01cdff727f8
d5041dff101ffedc
f8f1e2fb10fffd00
f1eaea0b2522c0f8
2f22f4fef33ffc17
e20e1812f509dbb9
f8dfc403dbf6defa
270b1a001ebdf4fb
f8ff4d31010ff8e2
fce106ee10fc06c8
2807fc14d4fff132
f3bf24e51cecfaef
e14bece2eaf91731
ecf7f2cb4ee1e8f6
03dece1012cf24f7
03e4f9003cfde225
0dedef09f7454d0c
eb1beffd3807f2f1
e52ffd13f633fb52
3fec08e41b22d8e8
ecfff41013f736f5
16b2f10b062f2705
4011d61eedd9f415
d8e3e9f010da06df
fbfaee4327fa1bf9
01dd31bf2be4f401
340c1d0ecf1cf333
09cc180e1febf8f6
d63903d1ef140f34
fce0ead241e6e6e5
17e0c711e6fc2f03
dceafaf0181fcfc3
f4e9f90efe24e0f1
f3eb28d9f10201ce
efedcdece7f9cc27
2e0c380624b9aedd
1c18f213ee0f3bda
e3b130f036e83725
e618ec16ddecfd31
fdda1bf3ff47e0e4
0b2ef32337fff9e8
18eecff02e10c2eb
2b0e08faefea3008
f8e5fcce41fdfff7
f312041dde1a1508
07eaf3f84ce0ead1
16d3d713fbf32cec
dfdbf1eb132eced1
faf3f90c0818e6ea
ead721daee12ecdf
f000264a02f93c17
04c00a1442d006d6
1229170fcd1f2814
2807e9e032d9faf8
f10a1e2905d12408
f4acf60716e805ad
0606aa2bdc06e24b
0db424ede917cfe5
f3110bfa05e422eb
1dea28fe1904fd13
250dce10e80639fe
b827062b4edc1b05
0b2e0dff07e901f7
0f2844eb1a1beba8
ef2ceb1a15e5e907
eeff07cf48f11d2b
f1190b381005321e
fcc710103add0ee1
1b270624cc33241c
25f8e7e41dd0e511
24651308eab73253
e9d925f23b1903e0
d832ee44f4fa31ce
1c11fafa110e07ed
f31acc05002a394a
1b05fafeea02ea01
200f051fdb090b0d
f7f5e1dceff30910
e203ddfaed0729fb
cefe0b1d3bfedef3
c63ce240c8fb3224
d6003f04040bf515
14f50a23e219c908
1cf609394605f904
ea38022bf2ecf0ef
e1d609fa140f00cd
086afe0dffc53147
fdd819e646130ddf
c920e754ecf433da
080e0bfcfe0c14f2
0927cc0c1910290d
02d6f4dd213c0041
1cfdb63eefc8da33
fa17f5f7f530a8fd
041def070406622d
0be5f609ec1532c1
fb0403ca10fa1707
f5b6f5fc2c36ee2b
f0f8ea24faf60afa
ed1712ea14f82ace
0f34ec24d7120d27
14d41af425c7d235
df3ef0ffd53c1f05
e9e0f0ed2c05d2e3
f50fee000230d841
05f52cf4390debbb
1c12dc0f002d0e0f
1edd0be01121fc23
04e7b730fcd0d930
1713fcdb0c1bde00
fbfad4c7e622e128
f8d3feff44e9d1eb
0723f61df7ef0a10
36bcf9ab1aed1436
07f2fad2ecde43eb
250f16082d03f108
1814e2d6f9d80922
09efe80d2709c30b
ec2fe5f5e3f41802
dfa624f63901f1e8
0c1a2225f5032308
0fe80d17eccf0cad
f825d713cde4ff15
fb0e1cc8e7ebe4df
fce5da53c7e42c22
100a01ddd4111efc
f507d4d2ee17d92d
fae4efea46f0e4e1
101efb1af703f816
2bcc11b211f52120
111fca21fa02f3e9
1b1a18251f02f8f1
160d0726cf10d901
f5eefd06ed3cd626
f12515cbfad30236
453811ac1621f7d5
f709e7fd02edf213
f4c00ff113fdd3d0
f4fbd6ffed0ee026
f6c811ea1c1bdbec
192ce95ef0f7fbd4
dffb1de92ef7bb11
cdeccceddf101f1f
e59df5ea04dd01ce
f3250f21f7170137
38f53a3e0ae7d2de
242bd123ed0bfce2
170621201303f1f4
1bff0b23d41cd403
efeffa1ee405d111
d62b0f19e0c6fd08
023a0ad4fd1dcb1b
1a02b624eb0d0126
ce00dcba1504e2ca
e84221beecf161fe
e506f82c10e3ec00
1323d719000015ed
e9d9180e12ec37f6
d5f8ef0c03f52a11
f6a72ae44cf5fedd
f50ede10fb232a44
240339f8e11b24df
051adf1beef71d10
1e1128fd6a1027e0
0026e319f310f80a
16ca1b05370d31dd
bf362f1ee6c60904
0a3307c30afbd108
1e19b920ed0b0517
d7f3d8c109efdfc1
dc35d93e1df00adc
e7fe14d70335f0df
000dcc24f5c54206
36eb02f132fb26e7
dc060dfee1ffd6d9
00e812f81ef020c7
18e6e9daa4e90fee
12dcef1b01cceff4
e741fde7fe072135
38f7071d3901cdb6
1c27d32c05f40e24
b8f2f5d118ff0924
bfe8e3e9e7e2de2a
19e90ad61716f1f1
e70aef1a0c09312a
dfc710051f08f3e0
dd36d73a16edf7e1
fa031be40e1af4d2
0b11bafa0bc72f03
32d8ebfe30df1be9
f6250c3ecefa1a3d
26d1e6e10407f011
cc46e7e5f8da10f1
d3e521efef15edb8
d4c7ad00db1effea
d4f723de30feffe1
f0140136bdde0013
f4e829e931f5e603
e420e9f6ca160a24
1f0eebe726fdfd37
061bdf08e0152f11
274806fb242fefba
eee9d90904d2043c
f89f0cd5f626f300
0a18d1f4f3fdfe03
190cf2f7bafe25c3
09380a35d60b153d
14d4f1e7f8fe090c
d132ebeefcd6240d
c8d72f0bf22ff3d2
1a41e137dde2ff17
f9ec14f5e2fcedc8
ec09e4ffd0ed02f6
ebee2bf939dee1d0
cddaffdd1d081f22
3bd92afdfc0d08f1
0214d63003c227f3
e1e90f0c04fcf1d3
fbd3ce07c723fe0e
00eaff0f22f9e3ef
e106d62ef532fcf1
1cd707303410bfd8
f5111b0f2dfec015
d6cd04e0ec0812e7
1d220c07a4f00b0d
04e2f6f13027000d
1b3bd223e1d60814
f2f20eebd3feedd3
e708c3fde1e601fc
fbf62c114102ecb7
282cd414d0b6fe16
06e704fc1730f7d1
f52be70626e600fa
1ce21eee07f5eef1
34d7d7e5ccd00e3d
07332d1214f41cd1
e011d2c8f51e0c24
060c3524f41ed8db
e83ef948f00dd8ef
25d5e1eff82721e6
0912f508eb04efe9
08da2ab448ffece2
ff071ff8ece30fe9
20d00f1b10fbdb2a
0f5200e1e3cffa44
44fd02dcf3d00ecc
3c1fe90dcabe0518
18090a010823f3c7
fd15d7011cd91801
1fd21ae106e2dde9
0f35b92cddf60705
03cd0dec1201f6f0
1016fc4c0d013cbe
09f5fc27e8eefcd1
db0dba01ebecf122
580701252043e9ed
c00cc5e3ac2bf462
cf0ce8dd1f140fd2
f3e4ed001cecee16
15df33d615cf13fb
091afd09d9d50021
3ad7151dfe17e7c6
cee5eb0ff2bfedfe
06c7ea1e30d213fe
1001af1ddcec4017
d2f23417fd1bf6e9
f928bf2dc4d80efd
fcc3fbfb1a0aeaf9
0320fc37170023c6
08eff80bece5f2dc
e9f2fa0dfcf3e50d
c8eb160b2ed417d8
01e5c8e70e281a40
1ce424e5da3cef02
f040d8ca1f16f31d
1ed7efe2f41cec1e
e7effc18d8e61106
35d91cf0f2de19f0
ef25bf03fad62319
e300231ad710fec4
0c231aeeb9f6f714
11cb13f6473614fa
ca0bd101e509202e
c90e1d2038320c45
00f4ed52e8e4fa1a
1517050c102ff104
c1f80f071c04f70f
d7d4f8ef34dd0fc3
0be8c5e1170e1646
19db31e8db3adefe
d303fc101522eefe
f606f10ceb201101
f23a07bce7e82518
d9ec30f8fd1a0bde
1608d3e6daf0e409
06b20be3132df5fb
e919c242d40dfb18
f6eb09f6361acfe1
142abfc4f9221744
1ec90a0c2419dff3
e1cfd2f4bcd80113
600321ce330524d3
11dd0a180325fd18
0ae120de07010fc6
0304e61cdab6f1d2
35e6f7320e12cbcb
dbfaff090b1be9ea
0612ee1de01d00f0
d8390ed8eeeb1d1b
d0f233e5f226f5ef
ea46e9bceae31a25
e5dc0ad6320e0a17
c7ff00c8d0c3df29
33ed0d04fcfff224
fc15e7af021e04e7
ecede1dd2625fddd
ed45e82afadfec1a
0a251e2e20dbe0fc
e93bda02021cea5f
f00408c90216e4f5
f72ed92d1e9c0e2c
31fa09fdea0d11eb
dd31e821f2eaf8e1
21e6f623031809f7
0501c7c9bc270733
0f1d1dfc0f25e3be
f42cdebfe7d4130a
e9cd04da380f0d18
ccfaead3c9dcf00c
23f0111efb01da13
ea1dceb5fccbf6ea
04e5350708fee807
c005b6bce715ba11
001afbc0302ff5eb
f7010f1cf59a1538
0519edfff304f4cb
e905d6e7f5c7ece8
eef33aff0af80711
ca100703dceeee1d
2ce61c04e515d6e2
c624c03e0a17040a
fec8fb261ee428ca
1c15120fd7ff2924
d620251b11292dec
d020f8140cfa143b
eccc0b3427cf14e2
e427dbcbefd3ef00
0df534f418e9f1f1
cb06b2c1e3f5c908
f91109c92935e7de
fbe0f0e7d8ebdf0b
29fbff090ffe58f2
e10d1b25daeae112
37fa15d91b12eae4
d719effc04da103a
eef21416dee9ecf9
eb1fd61105e9ca02
fa09081a0ccbedda
0734ce34fa181526
e8ee1049fe4810e8
da15e41ff1c5362b
eb1b1d580efce1e3
e769eff6fbe903e8
18ee32f91c4500dd
c4d7e2d114f9d00f
df0828f5fb2bd6f2
0ddff3f2cff3edf8
26f9faf819054924
dff73327c9f0db11
31e906d41017ecdd
fa3ce52418f50e05
0d281bf51b1a05e8
0314ee2ecbe9234a
400b281f2a191ed0
d707280ae41ab600
0ce019312c1a1cd3
d410ce2fe6150ed4
f8f8e8dff218e5e9
052ebdedede2fedc
edf0e2f315020911
f509f9061dfd0212
f5fefc0dcf0bc7e0
dc00a80f11def655
26c8ff11f23e4f13
e915cfd9070c0cfa
25dd1a002cf7cfb3
e73ad71904e21a01
152025f5010d08e3
f519df18c4e61347
4a041f2d211a20be
fa11ddd2dd4327e9
09f2cf12002425f9
ec2ac9f0ebc10ce7
f1fcfcfd0400e7e9
0e02dcf708abf92a
0a2d32f0cc0a1cbc
cf0b0a09ea05fe38
58da2815032d13e2
a802f4e906f80438
13eb110b1516dcf8
2419c62fc2fbe435
1dff1c15de09f6ef
fd2f18edd0f9ec02
0b17fbf1df304009
f2f2d50cecfafeed
ead7170073ebfed4
0416c9bdd52921eb
05e2f901ff2027f3
e826abf9d7c21704
f1faf8ff100becec
f6f9e2f7fece302a
200c0efa0717dcac
d322f850d4f10e10
e8f217f325fb26e9
ef11e4ee2a242b0a
07272632db122cd7
e711fd2bfcdb2a0b
1cfb3718d2f7e50f
21f3fed2c0cfe725
2b02210f3bf23bb6
f321080cf0eecfce
1cb6f30cec1b0ceb
df27ce03ffd2e42c
0ae60af215ff00de
c2f4cdf108cd0b10
ee0f17e949ff3615
0201efeef7d43119
1fe60f00fe1fc49f
d327f936fde71810
fddd26f9271a23d4
e010bcfae21de8fb
050b14191023b0e0
bb29f40c31f7f92d
01053b16eafb2c07
f20dea2be9d4151e
e4f4ec2cfd2240ee
ee03ef17adf6c425
ed09f3d7021cf312
fdebe629eff24414
3a03f529e7392402
d419b81210c8f5df
f7ed043e2afd23fe
e6edd4d0fefb3229
0bc7e5efde14e8d7
d20117dcecdaf124
25d9390e2ff82cbf
dd12c30be521df0d
060039102216a8ce
d324e71d25ecfc2d
08fb251ef1052d09
0bcef302f7dc040b
d0f640f1e7000003
f2ebcedcead2e7f7
3606221b26470fcb
fc510ff500201023
0aec18ea10c131ee
06ebeae3d6c9db1f
29cebdf7122fde0e
9ffecdf0e6e1fc48
17ee11ec1032df1b
ee14a6d0ce121228
3b012df0fc06f3e9
dcf00105ebec0a00
09c542f70cff16f3
f72b1a0a25ddd9fb
01fb0bf0da2731ba
23c4f2f8e2f10807
c4fa53f00608e6f1
eecadabafbe1e9ff
2b0f221d054e12d0
0702e4071fa4e421
f9e8fe0ffe3f0ac1
e71afafdcc13ad2d
1fd01e1514f312c7
0dfa0fd1f8cae81b
e3002ed9e00c0a0b
efd9e1ffe6d2243c
18140452fa2212fd
0b46cefcaf0c290e
32d70c142a01fef8
9fffdd1df6cbf806
3ef928ff07f9dc16
02e1f8d8fae60dfc
14f91eea0218eeee
f7e715e4f7ecb5fe
fdea1bf803edf9df
08f9e10c29b0f109
18fcf00cf15606ce
d51be1f8d613ab08
1ebe301000f524ce
28c8d60dea0b0ce9
0406031c0b2df8ed
1801f9dc1a09002a
37020d18e1f9f7ee
da35f416f4d3e03c
f0d5f1f3fc780df2
e3e7ec00e605075d
250112f32eee140f
cb04e302100a2733
33f33306262ef53c
d215f1ea02c414f7
faebff55fa10f5ce
0503010d12cbb8e6
0ee70b0031001d3a
04fa08d2f22cec1f
25023bf20a3f0ea7
1ad8c909f11211d0
faff1b151d22f4da
1e20f2f1ff11f833
32fd060be9f5f3ea
e6ca2025f7d903fb
ed0c28ee0f1300af
11f411e85d01f709
08e10025f7f8e8f4
f32a0aeed9d4b801
12aedee7d731efce
e804e6e2b5fb2805
0e0a3212e30602e0
de27d6e4eee1ec16
f70d2b0cce3305fa
b8011ad7f309fe0a
18e328fa33f80f00
d3e3e7ce13d5d915
0c0e0df4f534ec0a
f809cff8e1c4db22
2d0d3af01ff739d7
d7cd0b32f0fb0d03
001f21ea231606a6
1a0614e246fbee08
0dcbf52c0afaf912
02f0cbd9e310eb23
07ef34fcff19eff9
090ce1ffe3e9fe19
e00cf62c101e15a4
e0e1d50ddf160526
1c1cff02073def01
30200903f023ede8
28e2ffec073f3e26
da0be2e1e1e20523
63020249d3f356cc
cdf4d8fd1cd13a25
1ef5f6210de8c3e5
def7320cfc01ed05
19cd2c1d2a440617
d61f0d1913e118fc
010b27ebe1270fd7
15ecd0defd0bf238
06f42103fe11e918
f8f8e4eff9cfe417
ea0ff523fb1b1f99
dcfdb5180f02ca16
0a13240c2a0f00fd
d2e8c7fef8c54010
fc151b25fc190f1e
180eff0fe72cfc01
32cc2cf40b091cdc
ca2e0edd1ae0dc1d
f0ed1d03fb080fd4
c61504e22fc2d928
52382d2be31feaef
c5f500c4220be603
fee207c7d7d103d0
d1ebdeede9bb2a08
1000faf9293544b3
130bf1a316dee41f
dff90b10400d2a1c
e7f0c2240000d5ff
fe340a1a25f1f6df
e3e7d20af6de35f6
03fe201b13080d38
f2d6ee4ddd1f1711
48140811f0ff02ea
d7ef0f12f61f0621
fc1bd7ff21091fe1
f709c00907e6dcef
26e50c1502460ce7
f6fee3f6020b2142
14fbe519121e4c00
01fff4fd3efbaa25
1f081921041708d4
fd380adff0ef0b31
fae8363c371c0913
e511d5c3eac8ebef
f303f32bdd17f1dc
e7f6cddaf0a3f805
3edb2810101a0bfa
f8cfe45bdf0f1c1a
42120effe80af0eb
d0ff1313ee29f3ff
f620d9f4341912e4
0ae22c09efd50fcc
170e1313210005d8
01201aca0b07db34
1a120c17f3f10cdc
ee17eeff17c6f6f4
12eb2be6dc342de1
df09f4f906090822
20e65cf410070bf0
f0d3d41c23f9cc13
35fc350b29330ddb
f912f2ebddd4261b
1eebfc50f3fc45de
d81c4de304d6322d
294f26f8f3edfddc
ed35d70ab0dbc8f6
e2f5d727df0febfb
fce4290f0ad100ef
1e1eff25140df1de
f21612c2fef9d71e
172d0920fa0a15cf
e329f9c6f8d51618
1e11d0d612f41ebe
1ae92808f6fedc11
17bb1e060be90ce9
17dcd11211ee0506
0c082231ee1e48cf
ec0de50624f1e605
15023efde83317e8
d814d7e1df040638
2b1b320e0e01b909
dc18e6e90ac808f1
ff184121ea0e1bd0
de28dc10fadfd01d
0b11dcfded154922
d20c42ec22bff804
2f0a1624360d0b08
e311fcccf4c42407
291ed4de19062bc0
1af83202faf1e50c
16b81b0d14fb02ea
d808e0cf03f7c501
36fb26f0d02b08f4
f624e2f7e0fde7e5
62f6261ec6150a09
e6fa2615e1ebe7f7
0b36290902f80af7
15f2ee0625f7f64c
f4ce1f18381cf108
d706d712ccf03726
21e2fc21f2f62bf2
3e07f5db1bf7fef4
f91e190e0d0d27e1
d0fdfc2f1dccbf02
f30cf012df2dea1f
28d8fdedd601153f
2e21f74aff333004
ce1600dbe500da04
2bf520fcdc1a1dfc
e614eed7dee0ddd3
75f82326c208fb0d
eeddf5f815fac70b
0b2326f415fe0de1
e9fcf3c325eee7ea
36ecfbec36f42f13
ddef86e1f0d4a234
09f0f5fc233020f8
d8fb031a0ee10908
fcbff9ebf0280ded
c4efe3cd250a121e
0aaaf717f32014f6
1015bedadcf9f1d8
270f3102e4064c06
0d0e030012c9222b
22f8b4291407d108
f21305f5fdfd0e33
04211d2f2630f8f1
e3d405ef1906edf4
04290f000e120bfe
ecf4fdb70df6ffd6
2aed09f551013a0e
000802c3fcf23310
33f1020c19fefe2b
fc1e0a0d1decd63e
14291d250224281e
0f1cfbeafbc3ddce
43e64106c6040113
dd16c6d912ede81e
ee4605efee2524fe
0bff091b14c6113a
f736fb3a252b58db
c6fbd0ebfad9d438
fce2053ce8f307f5
e2f5ec0118ded40e
2912f71f0aeaeafc
c4fc3345d501ba21
0701e40be93720cc
e007fec405e24514
2e0007fe121beb2a
e80b09070ff1d131
222e13210b25141c
dee408f0190efd2b
25f823dd2b110acd
e5ca20f114d6d10b
cb31da3a19d3201e
192d11f7f6cdfbe3
31003e0d11051e12
df171afded051b27
3e13e41ed3402138
f10feeea2597ce0b
08fffb15e4240acc
ec02f0f3f0f1022f
0c4e2429de1b4d01
c518dce50eed2806
24d63214132d2b07
22f5d1e706e80c04
16e518d1c9010509
e8f7f3e11a08e332
2df71cf8f50408d2
dcc42cf70cd5d806
cf31e1380bd8220d
e9e3bb07f205e300
1feceae605180f4e
de0031e50db9ed04
c4180be40a31251c
f20cfaf4f00cfe21
1411f91ce21ffee6
bf070fe23ee2c30d
100c390c1e24191b
d51a1bea00deed0a
1f010347fb0440aa
e2f11dd551d4000e
f512f2e4f81a3acf
fbf6f0f90fef1214
124e603e1cf316db
f8f0eee0e4e2e805
14d81e38f3ff12fb
dbe8d105f5f3e30d
16effce307240b4a
e41129fd03cbe900
d51318de12282724
b1e3fdc209b1e4e8
352b1d13e5fff8ea
e705e0c40adcbde5
351007ee0f1c1dd1
1833fcde27d1e9f8
e60e230cd4f2fcd6
0cf805e7fcba16d0
4ae01b240819e5fb
cfd510100b04e12a
fad22707152a22b5
f91eff0dec07dbd9
f92bc8340512e406
28e4d2f70de7e034
1ff71736ee0910d2
00fee3ec17d2e3ed
311e1f0303056b14
c2fefdc310c7e707
482c272de7f0e3ef
ccece6e527e6ccea
2b10f4fb060e1bd4
f0e1030ae2fbfdfc
031519e0c9413428
28eb07e71d10e922
2b0801041df234de
aad9cf11e9fce806
5ee2170e124f35fe
ef20edf7182de352
0f0af161b9200903
19d010ee0cd7c1fb
3af61130b5080d1b
e5d00bffeee52419
03f8e9054c38ed1d
c9080cde01eaf8e9
f8f22af7fd14dde0
dd06e1fc00f3f0f2
211ed42ae3ff04e1
08d9e8f5f3ece30a
031211f0dc383126
24d009e33309d422
170f1315ff0027ca
2beae3e201f0dcf7
07002e17f4e800f2
121df80dd6e6f1fb
173ce01b0c0b2616
bc0ed611f00e3cff
39e50517dc1c1ad5
feba20e522be3708
11002429050a11e4
00edd3e813c3dfe7
56fc180c06282d1d
f3e2fcf037e6ae10
091ade2c160643df
d90a3108f5e6f0ec
0ffbff44ff050315
c10bf00e37f0e400
09200d40fa2849be
15ebd5f40909dd05
1eeb3245daf6f9ef
151bde1cdccc0106
1c3bf3201e101111
f5b7eafeff07ea0d
09091b1e021fedfd
100a03e9d7fb010f
25cb3e1de9311e1e
050516c6e3e8fe2b
0a303529fc13f6fc
07d5fc1023d60703
5c011315d525e9f1
dad6080ff6e5d101
f5ff01f721dd5afe
cd112bfa3ee31504
17091c02d30040ff
0a27f0132cf2de20
1e37d625d4fad7e2
ee0814ccfb0dd512
3329281af8265b1f
ffb6e811e811da1b
02141628f226e6f8
11fdf8d1d2eb0800
26ba311b06391922
f200e5f224d8aedb
fcfd040b0cc60fe5
050d1fe6f0f71b26
10fe0803252b2623
15bce1ddd3dadadd
10dd2329100433e1
f8ea0efaf605c5fa
360aee15cf02ec19
f8fa33dedcdbe70f
52d91e2fd9cedc05
f7cff3e92edaecf8
022817ded64e26fb
13ef1e1e2910020a
070d45240835260e
e2ccb8ae31d6e920
30fbe036f50812e3
e7f8edfa24ccc1dd
f209fe0904df04d5
f81a05def7de0237
241d0cfa051d190d
d7da26ee12c7f4f6
1f27570eeb1002e2
e006f2e4001cdd19
e0ecc837fbf21dec
211cfc0b0f00d50b
00232126d9f9d8ea
f7f32bd544ffe120
01f409140b2f0212
dffad01eedeca91d
2e25e3ffff512600
c8ea082016e0fdde
0ef3de42c32f1926
f4f4dc1201fbe0d1
431ce14ce9f82d08
0ed70d10f6c7e624
f002541930d1f71c
ccde15e715beebf7
0a1d5014f3120ef4
ef0af5d10715c61a
ddf3c921f3f21a07
c0d4dc0415d6d806
0e111efaef04e521
f7f91ad3d40feff6
2e2510ec0df31b17
0829f3e216d4dcc7
35fefa32bb2e3edc
c52901d90d09f52b
f814fa34e8e50fba
08f228d330cae9c5
e51206281b1d1c01
1be711f8ece7e4fe
ea19d918bac731e1
e5f4e51be3e5eff3
ff261300031ed3eb
9fdff104fbede60c
0b16fcf9d71f21fc
dcb3e31a18cfd812
0af5ff00e1fae024
09fb0ec4daf70be9
16240ae81bfc3b17
3be82ad2f0f6dbfe
e23c231f00232ef0
dbd216cb0f09c2ec
dd13ec02f42605d6
f038ece22ff7d518
e6110108bef502e7
f2ec23e5fcfdd5d1
2005060ffb0e031d
f8d7d6d60cdadb2a
ddf0f10af0eefa11
f2e920eaf9e40102
48fe03d1d83d1417
c7e8fa36dced0819
57130224ea482cd3
faf9eea21ac9efdc
37fb211eccf3070b
35ff27d4fdf2bf13
f1311d0efe1827f1
cfc4ffcf121ab1df
dc2fec0c171b11e2
d6b8cbf4e7e8b506
0c291c0adcfd3202
c1ef260f31d52edf
2efc19fef8bafc07
d8f8e9d512f1eb32
36172c0517290eca
d10c14dfe728ed0d
2604e5e03b351b54
17f225f919dfee22
e010223c0aec0d27
d2ec0cc61eebf6f6
1afff624f91c30d7
e6080ef520d3d9ff
fd230d39e3102cd0
31d7220730f1e10b
d1ed210de11206fb
e1bbd2f6f9d9aef4
0724121ce4fa2eeb
bee326f13cda27d0
20fd210edece0517
fe1416d91bc8fd01
17e5df29f5fb49f3
c9e1d4f2f5c4dcf5
241102e6e7fa22fa
15d31afeff1303ff
1f4510fcd30cdb16
cc2921fe1221db00
0144d432b4ebb7f8
0f1700bfea0dcb20
fc090e3de8e42767
f71ed7fcddf10ddd
1545f8dfdf210fbe
d3fe0dc80ceae901
fb18201cea342cfa
19ffca09fda9db0b
1f17f225e8202df7
f0230de11ccf02f3
03f2ce3af5e73508
c9e3dae80dc7d6f6
2aff0808ec082df4
e0122eec37d20219
10f03afeeaff2c01
f3fa02ce26eb0006
d823fe0008012bee
fa160fd20ab5d4f1
0f3afe1feed00f03
ebf4ebfd1814c142
0debf8fcda441ecb
10c21aeadf03f0c2
2823281be7033223
dbc7fec235e20ff2
3733e6471bf0320f
e7f01cdffcefcf19
e8f418f221042527
062819ee24bc1b18
1502dd39e0f4e4f7
e3fe22f52cdf042b
30f22c11edff2815
f4ed19de2bf20bfb
da36fce2f7fc27f2
13011b0b21b4d8ed
09341d0bf2022125
2408dacb05bdb40b
ca1cdae7f420201b
d30203c551eef6e4
e7fce32df7f200fc
f5bef3ed111de1e6
2d1cf738dd3939e7
bdcf10c74ac3e60d
d7020ef80e05effc
d6f418fb0b062d0a
030bfbf00ddb1e10
0af321fcfbf6e300
f83011fe0f26fef3
e215eddd0d0b1aed
54f9073739bc45e3
07f613fe34b2efe7
0629080ef6f91529
220ce5d81fbdc11c
d21df8edd30b1c1c
e9cc12e61017d014
f9edd71be319fff9
e3cbf826f4f9eedd
0c42ef10ed3820f0
effed3170c020cec
faf2e51909fd000e
f8d9fddf2bd6b809
0e49c532fefc2eff
c4c3d72c1506c1ec
1e04fb3dbe1a0aed
01dbfad32405fa04
2808ee05d90509ce
1b1a1bc60700f124
fcc43e57f32a0b13
f5100d0cf6f1eff1
1cf6fb01cfe71838
e3d205d9121cc419
02f6e921ee1cfbf1
dfd8e318f104f8ea
10560704dd3714e9
fdd1ddeff3dae309
f8171cf5f70efeeb
17e43fc023d6fcf3
01f9eefbdae8080e
0ef1fb12f8f82721
4afbc6f3e6da0615
def0f30716e8db14
d0cbee04db390ded
0adf1dba27dbc82f
2254d334dbfa0a0f
0bbefaf10e3ff91e
1e181900d00f401e
fd01e9d520ecc2ca
16f803270d1bf4ea
d4b4ecea1717c2f8
f2d6df1a0e2cf8fd
0fdee3f008d8ddee
fc1a16e8db0b0ce6
15dc44be25e405e1
0befe00ef1e8f80c
2af7211a3de50f14
2108e91a02142c26
13ec17131d20f10f
2b16f70fa613e50c
f22223e946eacad2
0540f3fc07dc340f
f0e11602d1e4acfa
fe301f381afc0319
fce52e0fe6091ff1
3d03f0f7b5fb1419
dbeef0b9271cee0f
ed14f4251e26f4da
c2fc0de6f4f9c007
09000d17dd230afb
fce1dba22efad438
fbeffbfd161ce741
2cee301e35fd0c10
1412e5350e0a2a10
1df621031720d510
3d191113b705f20b
f307e5e5e4ecdcbc
efff0319cbf00b33
ecd6f5d3f913da23
ff17e63fd01718e3
11dcf9df1cfbf2f6
09f31a062f4a1827
f5e5e5d0330cf1dd
140ff205ccfe0cf8
e6dc25300fe404fd
1d36c21b14e0ebfb
fed31cfd36ed09fa
07c0d653f317f7e5
0af704d7f6e1ee11
2e291cfee5170cf8
02fcc5152025d1f0
0c0da92dd21b51f9
fbf0e0e4f4dde6a0
f203021fcc14ef24
07d0f5d1f504de16
f023e737dc2f25f8
0ed224f315eaf93c
e02d0adbd6134420
fcc00fff2900d9e1
fa230e43e2f411eb
eccccbe20af225f5
341dda0b1ef92524
080816e21ef1030d
141dec32e2192110
e3eb35a90fe4cdb4
15d0e00ecfe90212
1acd10cd1a1bfb16
032cecd7f1d62317
f7e3f8eefa1f46fa
13eb09eafc221e52
e825f10a32d2d617
15e9032bfe001c47
17d436e419eef249
d42416f2c8131718
ffd4090d37e8d4d9
f62bfe3be3002ae8
15e710e7220f0a08
0c10e50ef5261628
14e8f6030d090ecf
4efe1f67d13322e4
150309082212a6f1
cb180d26e7e4181f
eed1190ff5e01305
070adbf4fefff525
08fc1c231cd6f7c6
184c0020fb101eda
c8b535ccee03f817
0bf5f835fdfbedbf
e62a25291ffaee16
0b461441ebd22138
11fcfb1c49fde7f7
01fbf539e2fe2d03
0ae00ec7081cf81a
1f0af507e8310024
0eebf0f72a0c09e1
48000460dc231def
f8dfd6c22404b905
29f6db55f5350f1d
f4ef24080e3406fa
f0111002d3f316ff
eff71d2733e301f0
1f16fadcccfee82a
d50c15edf6cee91c
e1320e10f52ff518
091d0fd8f5bee3fe
2419e7db3af31512
06de0ee63903f600
e347d02cb5e638f0
edf8dda61af5c0df
c724eff9bdd519fb
07e748dc0d08dae0
f7f818eb160c1703
fceeddd31ef4ce04
3716cc48e635261f
f2131d0d012910fb
ec19fb11d7e80b05
1c0ddcef1a1fade3
02370cf2b00befe8
f0d706ecf708f6ed
27f5fdf7f105ed18
feed1acc0cfcd731
ed141026da0b2405
0cf61df2dbcad4c4
3642143ae001e40c
f2df0b114d1fee0b
fe02dc2001032521
e70800de0914ebeb
e0ee001501ce380b
290e15fd0238b9c8
f119bff8dcf5fb1a
0b372df309d234ed
ea5bf1ffdf30e501
fe04ece90818aee8
10310fe8b5190401
eeb802f208fce6d9
29faf506e405d923
fe051afc29ec0800
134de41ccc09f426
420419040211fbe4
eeedd91dc51efe2b
1afb17180034f0b3
381bf21cfb0a2ef3
361308f7202aea19
1a31d90e0ed7f41e
09bf09ec0b03eee1
f62e0107fa50252d
efe612c824f8fd12
fe4fee37a30d14ff
d9d8e41900fa23ea
1ddfd42c122f2e03
ebcffcf238f6a0fb
f0dcfa00c8f535eb
f0fa1af4190111ed
0840e30cee0aec2a
4b0d1608fc171bd8
fdf9dd08c92df119
19e646e2111dd210
271bd22ff81f0fff
e4b7ece4240a2de8
c8e8cb1e07dcf9fb
01b1fd20191de4f8
0d0607d1cf1a00f2
17f306c21328e2ea
0edd2034b70c3cd2
0dcb25e2f3b7f3fb
c216dfffea26fd21
00f709f438e5e9b6
1b22f90b11e26c27
f8f1e227e4fadffc
0515fd22d8caf637
f5f711d543ecf7d7
2820f10f0b17faf7
09ed41011c29db0c
2b01e017fb041618
e2b4e6e61c0a04f7
c4ccc31f07d2e705
0fedfae72aea171c
fa05e724bae41335
dedbfecb2e22b7bd
c82fb913f7ece613
e8ce15284305e421
e50fd100e8bd0022
f0d8e7f9f5f7e7ec
0529fc2bf11dfacf
1505061625e718e0
da2de61d07151e00
36e7d8fe18edd6f3
1514bf0eeee50120
adea14e501eaeeea
2c37cd28411e49ee
070fffbb0b05d505
20040ff1e519190e
20d60aee32fc0e26
fcfbdc23c3ef1321
e0d8fcdd2931b6c2
a62e9218efe5fb13
feeceae021d5f7d1
05fbe5f3cdfcece2
f1e30815f40216ef
ce14f444d901122e
0c2a29f81310cfec
f6001df9d3d2432c
2acb3b13ddcaccdf
3b16f409ad1cfd34
e3bc27fa1bdaf1c2
171f08eb2ed62b11
25c1f6e9fe2fe6fc
f50811fedf0ff9ed
fe1944dd0e07fc02
09fbf75fe9d907fa
1a0920f724df04fa
d26ede19d4e512d6
f9f6eddc16d503bc
18f4e2f5cf0bf1e7
02f11d160a14edef
c61de92ce816092d
180418e32ad8e517
0b2b084516eb04e1
f3ca22ed1d31e906
fe17eb01e1d30028
08c935f00de1f2ba
1537c812071e1a55
3c10f0eb240bf608
fff5e5f6ff35491f
16c94e173ae4fce2
421438f6d912fd04
eafff9cdfefebadf
d408221d060ff111
f4f0130d260ce20a
ea0a0909b7e0f6d3
290122f33a29ede2
fe06eef715d5f3e7
02ff20ef24e8f907
0720034f1bf6f0d9
fbdf26030e26e210
1526f302d0dafd33
2e0830d416f01902
0d46f318f82302d8
aaefccd816f7d013
e134cfdd0a0ffafa
ca1c31061e1adce1
cd550b14e104dbff
27dffedffefd1025
f501e40bebc40b49
e1dd08ec130fe1bf
28e91dc8ebf34b22
0cf602b9e31cffde
0a32c60509f4013e
f6e11c1935d8ccf7
ebfbe11fe00af01f
eede2e060f33eab9
d304d82ac5eae0fc
21f12de619eb1017
003a0e1ef71207e0
a5d6e5ec17e2e412
db3ccceb08eeecf0
e9be24ba2107e8d2
3b0c1bf50d3e2e20
19f310021ef211e3
fe16251fc80e1343
4ae6492147ebb7f5
1815bbe4deda2619
040d0c190a031dee
0438d62d0a210c03
1fc63bedfa29fcf2
3a2419300b100a25
4ee0f4d52620d0dc
03ead8fde4dee2d5
e7f0fd0d2811f916
f0cee41aef0c1313
e4f2e8cd0228fbed
00e2e31a0f07ffed
00b925d42c13efd6
340d16f5023b141f
fced18041cec16dd
e202301ac8fe144d
00cdf0da37112d0f
fa14f9edc0ff2512
faec22d706e6f9f7
fb1d05f3baff23ec
11c9f015c7160804
e82cabfdfae6f7e7
0bc725e817d7b3ec
dd1e1318e2e91c22
ea13e6bc4cb9c3a2
2411db0033be211e
f9ed35edfd102d2f
08e8f6f611f01032
fa04e5ed0f23fcea
e517b5f2e5d9eb25
39f4272210f202d7
0405fc1af4050d2b
13d0f9df4e042917
0a05ffe8c2e02414
1ee615bf0eedf0eb
fe1f1ffeb9131fe0
