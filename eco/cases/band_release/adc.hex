f6fde500e61a20d2
1311fcc7fc023c39
1cf918d8f4fe10ea
18fdc0f8fe15133e
1acafd151c02d7e9
c72afc0cc0fbe829
0ad807fb2d372204
0ddb22eddbd00208
e8cb19c91d31df10
e715caf0ccf31918
d2f325f207fa1bf1
cee5e41de3f2f617
e7d424fae01abcff
cae4d911d3160906
1de22bf936ca00ef
f8dad3fd14faf820
f4da17e3eedc010d
3018ff12dce7fc13
30e83f033f07cc19
e912084000070930
07f40f4915f7f0f0
10050f17ec2df004
1bc51ceb1c1bf426
e82ff6141e28ed26
05e824c820eb00cd
04050024dcd31802
1d111013fd06e814
05fa03dcc8d4f049
43df2b060c5b0ac1
123ac7e0cece2913
13f60afa0e0e05cc
f8dad3fd14faf820
f4da17e3eedc010d
3018ff12dce7fc13
30e83f033f07cc19
ca3cec0ddef02320
0e4afe1101edfe18
e10200e421d3f426
47fd11e61c39f113
17332925e0e43120
07de09fb100d17ec
d730ed1bde02fce7
f5df5ff5f1f603e5
2d1cedd41b13062b
e6f6f1ec25edccf7
e90ce224cad0ff0c
dff444173e0ffea8
ffebe10ce2fe1228
18c9130e23e834e5
dd2af8250ddd221b
f9fe2afe16f61207
ca3cec0ddef02320
0e4afe1101edfe18
e10200e421d3f426
47fd11e61c39f113
0107edf9fc11d00f
16f632e91a0002fd
0a00e8060f1b08da
2a0441fc37ebe4bd
d717f021cfd3f619
00e520d1160abd05
30ff09000bfdfe1c
36b0310221110bd5
012dfae0c7ca0b0b
0af220150d0a3c1c
f02ef2f5fbed01e5
27e3e1d9f603f4c4
0127edfaf4110e2f
00dad528f908fdca
20d1e1f9d2ee003d
180b2cb71032a9fa
0107edf9fc11d00f
16f632e91a0002fd
0a00e8060f1b08da
2a0441fc37ebe4bd
ff33d4feeb140f11
1ce125f52b08fad5
fa22c0df05f3fcf6
f21228ef0d2616d1
d7efe4ecbed1f514
1bd44105f8f3ccc5
f81cdfd7dc0002e8
f7d441fa1f1dd6ee
102a1529070e1b0c
fdddd61d2be4fdcf
ec09dd1df1f30029
192623f00af84c09
1bed2507e8e32af2
0fd6fac2ff2be5df
d314f24501f539e2
09f8de1c11093cbd
ff33d4feeb140f11
1ce125f52b08fad5
fa22c0df05f3fcf6
f21228ef0d2616d1
c927c720f6d50f5d
0ecf15f72f2ae2d7
fe00f4ea22f1e1dc
140733e3f1fef9a2
2a16cdf200eaf91a
36f30ff0341c040a
1b140df6d3ee1c09
41d724f00b1cdbdb
04e71ff919f1e100
f7e31c3c2220c80d
e9eff6f2ca0513f8
f6db23012ce721ce
fb47e5e9e306dbf3
df0510f0fcd9e4dd
f7150a59f30801f9
22f90ed623fceceb
c927c720f6d50f5d
0ecf15f72f2ae2d7
fe00f4ea22f1e1dc
140733e3f1fef9a2
0604d413fce7f0df
11e62b070fede403
ec2cf92423084d30
facc03f10d311dd2
e723d61acd25020d
dbc8080df62e1d10
e8eb03fd09d3fb11
130c1ef64fecd319
d03dfe28a6d921ed
16dd221f0cf3ebec
0922021bba0e2519
0f1d1a30040226b9
23fcf208f6f52d2d
15f734e00bee0de9
f4fcec0a21eff61d
1bf6fe16193431b1
0604d413fce7f0df
11e62b070fede403
ec2cf92423084d30
facc03f10d311dd2
2305b13107e516fe
0be2dbffdd06e612
f417d328b3d0df44
1deefbe410eb05df
c70bb6edcee50626
f4f203fe231c0cf4
0e12f3dcc4f124f9
1bc9f90e182cf6fd
0e1d09dff108f837
3a0ffb07eddd41ce
00f2f10df70b0d0b
1cc930fb07ede0cd
03dce039ebe9f11b
def2e3e5ee2bdaf0
dc27e90e05021de3
0bcc501b41f8e8f3
2305b13107e516fe
0be2dbffdd06e612
f417d328b3d0df44
1deefbe410eb05df
b9e619fadde61410
2a0a0d211213faec
9915ba150b02e859
e8e10f28061c0ce4
e52d09fac80b34fe
f5e216f706f325eb
d3210532f1dfed05
efefdd260c0cd5e7
f610fb34f1ecf508
eee533e4ff1bf100
fd11da14f8170d16
00c52206143ffaf6
19fef50fe24fef15
050527f01edaeab4
5105d90fd9d82302
1bd938001235f915
b9e619fadde61410
2a0a0d211213faec
9915ba150b02e859
e8e10f28061c0ce4
cef6b20732e9052a
1cee09113df1e2c7
fde2df19fcfb25f5
01cb24c300f00609
23e3120dea1fee2b
27d1f7ff4f0c16ea
f91ef508d5e92c23
f2fcbf0a310705fe
fe10e11910abfa00
0dd746f92cf040f3
e52cf1f903c90b0b
030517fbf8070897
e51bc700010bfb29
f807f90f0a06dfde
f22bf7fbcbec24ee
ffca2d000801dd2e
cef6b20732e9052a
1cee09113df1e2c7
fde2df19fcfb25f5
01cb24c300f00609
1337cb59a0f7e436
faed38081211f806
150bbeeaf60bd90b
17f626e6fa38ecd5
edfe0eeee9ea030f
f406f3e519d6f3f7
afd0d604faf2e71a
26072c0e2ee600c0
0603012020cdf510
03b00af52712c527
fd0a0adfc1e03a2c
dcf4ebe3fdf2f711
0125e7e5e9ee0d29
09b813e90ff6e004
d819f1df1600ef2d
2ae709f5fc16fcee
1337cb59a0f7e436
faed38081211f806
150bbeeaf60bd90b
17f626e6fa38ecd5
d12ae0e6e503e817
00ed3e1f13f5eacf
1c1bf1e61e30f60a
39d203151e26ea0b
1a1fea0fe7f618e8
fbdc38f5f5390f06
1d140806f300f314
1710b9f40302d3b4
0608d531b408ef32
deeafa040c27ffeb
d6d40020f8f5e10e
33e73fecf9fcf91d
ea40f626f9f8f230
002a15eb1e21b601
1227d3d8c3dd1635
3cee21d622fef9e6
d12ae0e6e503e817
00ed3e1f13f5eacf
1c1bf1e61e30f60a
39d203151e26ea0b
08f9e605f30bf901
1ddc57d7fd3b13e1
e4f8e3ec02051411
1ef11c3c2235dec6
f308f5fae2d8090b
f408def640dccce7
da09c266eefc1a01
e6d4430e30d1f5f3
2c16f120e2001525
26fbeb1a18e6ede4
1015cd1402f11710
30d51a18213845e9
0f1c0f15feeb021f
1b0f1ad715032fdf
e63afd1afee00d1d
00d3d731f1fdf521
08f9e605f30bf901
1ddc57d7fd3b13e1
e4f8e3ec02051411
1ef11c3c2235dec6
e3ebd00e04effb08
10f316101afaeed8
141fdfd7f1ec450e
03e1f5cd171a30ca
d610f937fcd41a3a
19fc00f303f6ebd8
0ce8c2cd1de10ef3
fc14fac4423302f4
031bdb0728d136f8
3ebdecee171b07e2
0643ff0dd72ac20e
18c618fcf2d1e4f9
0630ea07cc14f429
0e0f1f08062c071e
02f4d7cecd00181c
fae51ce848e609e8
e3ebd00e04effb08
10f316101afaeed8
141fdfd7f1ec450e
03e1f5cd171a30ca
0bfc0af5dd08ec12
eaf61606f433bd07
f21fe938e72bd50d
21ec460542d903f6
081edc0e09d8e8f7
06d72dd9650ac6e5
e905f62afa22ff2d
300925191b0218bb
da2afb2df0b60a3a
f8f2f105de3debd6
1e17e5f8d1f70be9
092303e33618d5db
f42ef213fa04021f
000d3304f5f9e4fd
ea20dacdfc0df006
1dc1dc1ce5210bff
0bfc0af5dd08ec12
eaf61606f433bd07
f21fe938e72bd50d
21ec460542d903f6
f2e3fb070ef805f7
000319362639fcf3
c524312bcdf5ed02
03ee450a633208dd
fe0f0b31c71f0d12
08f8ff0d0add12e4
1e0ed227ed27fbe8
feee63d208420bfd
f911f5dbf50b3126
19d3ff24ff12c50a
f70b062b14e6060d
0ed1051afce31c00
e115d60e05073c3f
0d0023f11d05f8d7
fd07e2f4e1bffc29
00b914e0f3010ebc
f2e3fb070ef805f7
000319362639fcf3
c524312bcdf5ed02
03ee450a633208dd
dc0fd3ee0715ea2e
fffb13d30d0115eb
fa4bd601d4f1e8ba
ecfcf509f6f2fcda
2a2bf8e9f5e4f5fa
0822dfdc30f5ca17
c60ee01cecfae248
10d90af9f5f818f9
3033d001d5d117ff
c7ebf7f01506f3d3
c137dd29faccde28
11ca1f1e1812e6b9
ec02f1ebf7f61b0c
10ef1cfe520df9e3
e8dff60111f02f1b
3c2033ea1300c0f5
dc0fd3ee0715ea2e
fffb13d30d0115eb
fa4bd601d4f1e8ba
ecfcf509f6f2fcda
f51425f4ea301af5
45f3d00223230800
fd20daf3f9d01a22
07e8fad7e1d5f7db
e303e82914ee391c
0ff2191d38f5f9b1
1421e61505e40f07
e6052bfb092e0aed
e60613efdcd02e00
f8243a13401ffbed
0a39ce14ec29e608
f1fa23c922f10c08
d306d10e0af7ed26
ce0ef7dc013a1be4
df42dffbe7182716
2eb83d26350f1beb
f51425f4ea301af5
45f3d00223230800
fd20daf3f9d01a22
07e8fad7e1d5f7db
ca17e421e6ba14e1
18e30bea02e4ebe3
f8280301f0edfa0f
2ce207dc2509deed
e9ede4ef1d0bf011
0401110839b5f609
2120f41ddeed0c17
fad217fd20d5c1b2
ea1fc6ded8040716
d3e31904cc56f2e6
1e06f732f8f7e7f6
02f003eb2a2f07c5
da00081c0c1d062b
19fe0c0b0f3bf8e7
0323dcd7bffca002
1f033d090d16c9f6
ca17e421e6ba14e1
18e30bea02e4ebe3
f8280301f0edfa0f
2ce207dc2509deed
2a17c72fd4e6d142
2203170f01ffe7cd
4b1ded02ecdd2a1d
14ba0bee18000fc7
d73a1d28d82dfa39
390005202c08c203
fa04bf29ec19191d
07033409ffeb0905
de1cf707e8cf0904
f3fceded2c0fe608
f0e5eefce3cb2109
efffea1ffc2f24ed
e009dceee6f60225
160942d6e015dee0
0640e909ecf2d005
2ad00711ffe3fe3a
2a17c72fd4e6d142
2203170f01ffe7cd
4b1ded02ecdd2a1d
14ba0bee18000fc7
c7d1060b0604d72a
21fe0df0091df7be
f1f8be011505f9cf
ecb80e1f0afbe7d9
33f7030fdcf9bd04
070b15d64f1dc803
142bce37e519212c
e3d6e7d1fb1f0efe
be24fa1adef81809
22cdeb070014f8db
e40de8fdd905090c
ef14f829f027f5c3
0720edfdeaf506fb
31b81bfc2b0e02e3
f921c4de00dd0007
020453ff2ee9cfe6
c7d1060b0604d72a
21fe0df0091df7be
f1f8be011505f9cf
ecb80e1f0afbe7d9
e303e411d63a0832
1ddb0ff52be50af6
0b1d170e1a11ccf3
f5030efe09f132ea
e915cefcc9ec1b3e
1c02291b080c021e
f92a1ce1e2c81801
c9232ee50cf335dd
c60be0070af1190c
27d21f044cf907d4
e91b0f04e7d3202e
0ddd0d193b05e1c4
ee39e6091dc727fa
fc27f7f3081de700
1e20ef48eadd132f
01df54f3e415d814
e303e411d63a0832
1ddb0ff52be50af6
0b1d170e1a11ccf3
f5030efe09f132ea
f600e8150ce00d0c
feeddd0215f72210
dc1e010ce30108f4
3aed26df0d3d05f0
fa14f131fcee0e02
0bdd1f29eef1ff1b
eb0dcd0c010afc20
250f301a1c170df8
3a2df52ae0e752f5
21f0eefbe54018df
291ff50ac6d71a4e
03d20ad131db07d6
07dda6dacd35e43c
1bca0e27fef5f8cd
0209020f0de50c26
18f721015502cef2
f600e8150ce00d0c
feeddd0215f72210
dc1e010ce30108f4
3aed26df0d3d05f0
2a28df19e5bd1410
c3da2f17eedd000a
f321e3f61af6e4fd
dd19fce0f3d4d8d5
c301d91dfbd40612
00df0bdc261ed2e9
f00acb1205eaf03f
20ecdc152cddbefe
ef1e0ad6fbc9e810
ee20071322d32ed9
1010f201ecff0b36
2acc1a002c1f1aff
e2fafa09a5f10e02
f5dbff121223f000
c929cc25f6060a0c
49f736d3180af6d3
2a28df19e5bd1410
c3da2f17eedd000a
f321e3f61af6e4fd
dd19fce0f3d4d8d5
c139f3edbdf2fe18
1cd12511dd1700cc
d911f4e6cff02337
f2d108c1dc25dafa
0623e2daec16e21d
def103f510012102
f50fdc030bdc28e2
1723f7df201915e0
2304f217c91ac728
0cfff1f0efe2f70f
0423071109a82d08
1c1538c90b0bf3b7
e324d802f4d32629
fde50aee48c9f5e6
ed17c7e7d922edf7
ff0522121f1be00c
c139f3edbdf2fe18
1cd12511dd1700cc
d911f4e6cff02337
f2d108c1dc25dafa
f816eb4000dc2920
ffea0cff2b31c30c
3b2ffffb02faeb21
feeafffef6f1fde2
de1bc11d0509303d
14cc20030df20203
fa15f930c1dbe739
09ee20fb0ede0c14
504304f9dc0e340c
51f5150202e1d203
fcf1131dcb02e70c
20f9160a0c23e3ee
fceafbfa13d10efc
3ce7fdf208fb3cc2
e216bbd2d9dfef0d
091d3e0e312420e0
f816eb4000dc2920
ffea0cff2b31c30c
3b2ffffb02faeb21
feeafffef6f1fde2
cb15eee4ca082035
2df937dc140f14d1
e70dcb15d9f619d4
cabb19d9212d14fe
fc2ff1caf7e1020c
1b00331215092fb3
5a27ccfeead14424
0a28080c26cef30c
f80cfddfeef51816
080712d10ffdf1cb
f82706eee2eaf836
31d437d20301f1e2
d4fae0081be2dff9
f1fbd1010714eef2
f6271c19eb09fd11
1af412d5f9f3ed21
cb15eee4ca082035
2df937dc140f14d1
e70dcb15d9f619d4
cabb19d9212d14fe
f736e818d5fc081b
2ee936fe4e34f30c
f614ed0507e20540
0ac52afdebd0fce8
e823e8c5f62a1b27
f2f70a191814e0dd
052b0b1f02e41af1
3ade2102dd49ced1
d212d736d2eff410
edd3ec052601eb10
0ae1bd02fe0a0b51
1f13fadf1b1e0940
d4e6d201cc17ee23
e9d6faee09db0202
16ebfa090ceeed2b
e3f4fbf72e2c27ef
f736e818d5fc081b
2ee936fe4e34f30c
f614ed0507e20540
0ac52afdebd0fce8
f11dead5ef06ed07
cec431c75429e5d8
1820e8f5d3f206d6
27e13aea2a3df709
e31502f2d6072d4e
0e07fff611fd45c2
1c09e1e504ce2ffc
02e146f92a10dbcd
eb0c010be71907fd
0edad4caee0bf2d2
fd0f001408162c0a
16f41f0113eafc16
de0ce3072ce4dc08
04e71112ff0722cc
99ebed1ffffafb21
d60313072606e9f2
f11dead5ef06ed07
cec431c75429e5d8
1820e8f5d3f206d6
27e13aea2a3df709
020d1ef8ec15220b
36d808072e02e4f3
fd0bf6f208fcef1c
e1fa07f1fe48052d
f515b80d00e21920
1fef4ef6090fdec7
182de0d5d0f4382f
0dfe1a0712c100e3
0132fd2308e6161d
f9a80eb84ef4fbe4
16ea031bf6170213
45dc160d0cfd0e10
e8d1ce0c1a0cf438
f3dbeef01b43e907
ce04e41cdae9e433
010318242228380c
020d1ef8ec15220b
36d808072e02e4f3
fd0bf6f208fcef1c
e1fa07f1fe48052d
00ebe202ecbdea05
06bd14e4f00514cf
0a16ccfef7010a15
440f29f303ecf5d1
1418b641a7e8ff0f
1c032b0618050002
0414f10620ce3a19
f1cc1d251dec06e5
d5172303c11219da
21ce10ef14372be2
d6302afff4dbed08
d6cb00f8250c21ff
02d7f008e8fc3e18
1827ef1c2100f5c6
d211df18131e1f09
d7d92d0102f1ded6
00ebe202ecbdea05
06bd14e4f00514cf
0a16ccfef7010a15
440f29f303ecf5d1
eef2c40bd0bff521
28d90efd2d11e911
f11eeff2dd2c0d37
f3f31a0d04ef04ac
fd0c0230caf80516
faf55f272a14d9cb
290413011e20e61b
28d40711feed33ee
e33f18fecef0011b
2ed80116fd0fe9e7
d8f49a2feede0600
e2ff2beb1532de09
ecf7ee1502f70206
02e400e22134e807
f511e1442a230307
eee4d12b1911ee05
eef2c40bd0bff521
28d90efd2d11e911
f11eeff2dd2c0d37
f3f31a0d04ef04ac
c020fb04c0e2eb07
e70b0b10d7fef1f1
f62817dff8eef6ef
cff7c9eb1cef00f2
0cf4093025da161d
1b153e02220901e5
c928c013d4e9fc0d
2de4e90c0fe413ef
d84ac54315c7f92f
1b1e1f22322defda
0924db15d004fe23
d1e152dd23fdd80e
181ad30911efee2b
24d4fc0e2009ea09
07f3ecf4ed1a314d
19e9120221f8f202
c020fb04c0e2eb07
e70b0b10d7fef1f1
f62817dff8eef6ef
cff7c9eb1cef00f2
1f1eef282cd42106
0a0e510e020115e5
d02c0012d9beffeb
010a0de7f8faeee8
0e18092ad1eb1e03
02d9c12b0c2100da
fa33c016d819e138
fee71fff2fe51b2b
1713dfe2f730e028
2ccf18101502d5d3
c31df450ebfa1a3b
3c0f113a17f9cbe6
f2f3e9f2da03f103
f3f51ae00e36f401
0014d616efb6ef20
fafa080914e3e4e5
1f1eef282cd42106
0a0e510e020115e5
d02c0012d9beffeb
010a0de7f8faeee8
d5e4d4d9f4e1e8fe
00defa1d05f3d6e5
e30cd70ea4253e22
fbde1f16f109e6da
f220e1fceefefcf2
25e211f004f9d809
c11e08fee2020ffa
f2bf27f1ef2537fc
d7f3372621fbfc44
b4e934d632fdf2c9
f0f6d126f1faf6e9
28faea032211f2c5
1006db21dae81408
03db50f9480ffdd2
1418fb1de1e0e927
01f2f320d7271103
d5e4d4d9f4e1e8fe
00defa1d05f3d6e5
e30cd70ea4253e22
fbde1f16f109e6da
0819e903f705391d
05edf7e43731fdc5
e03a02dc26e0eb0d
0209eeeefc0ddae2
cf22b005f5f73a13
21f61be44123fff3
3ff1e91211da223d
2eef05f2f801eef3
291a2223ed322920
15e0301d2e15040b
c440cd1d000405f7
f4f91c03ffea35de
03ebca1124d8eddc
21f60c193d030c01
dd22e9fdbb04cf20
dffb0a0042fefed8
0819e903f705391d
05edf7e43731fdc5
e03a02dc26e0eb0d
0209eeeefc0ddae2
fbd1e3fadff3060c
26b934fa3a28f0d3
0421fbd8e30506ee
ee0242c53a25171c
d54a1d23f9da2315
4ae913c905f6f2dd
f6c5df0514fdf221
eedb21ebf408f1f9
cb05fa3beae51615
dad4c529f4f1face
eb2de4ddfef7042d
04d03635290434f3
dcfed0f9f7f21209
e21d1ef10cee0ed4
fa021014f6031c14
e7cc16fb360ee1f4
fbd1e3fadff3060c
26b934fa3a28f0d3
0421fbd8e30506ee
ee0242c53a25171c
0f2db826d4f4f032
35e2fcf8023afad2
fa53d526eed80801
23d00eea11f611da
e23ed1bcd6ec050f
12f726ee09efb8f3
1809f9100af816f9
06d7d8e70d1419d9
03c9bc09e504f81e
f2f23929fb212cc3
14b2f306ea01e51f
1be0d5ed2501cc01
e40bdcf9f8e72cf1
08002aea12f81e03
ec37fdfacb2704fe
0309dd010211cce9
0f2db826d4f4f032
35e2fcf8023afad2
fa53d526eed80801
23d00eea11f611da
01f2c6f0dd1ac827
f5d0de1535e6e3d5
ed39f2100e03fd18
11db21cc18fe09cf
dd0f09f1f4fb0c2c
1ad31c13f81fefe9
dfe6c8e1ffcccff3
eed93bd00d08d321
01ee0804d6efde0f
19d4f9bf080cc61e
15f8ca2feebd3724
140bee11f1fd0209
d327f80cea13ff2e
14c92cf12b121f01
0e2efbe9d0d61f3d
ed3524130df0d9e5
01f2c6f0dd1ac827
f5d0de1535e6e3d5
ed39f2100e03fd18
11db21cc18fe09cf
2ffb081bab090f30
05ec01e90ce62f35
f326d3edcbdd14fd
0423d9d9262609f9
211beb0ae9eaf450
01da3b031de9dbd1
1d08d3f1fceb1c0d
35edff0829cf0bc8
f111f7dae1f61ed1
24bd43ecde15ea03
e32cfd071cd905f7
21d409061edfe0e2
f1f8fb3500ee0a38
1b01062bf32e04df
fff9d818f1c8d216
21e13be40af7e1d5
2ffb081bab090f30
05ec01e90ce62f35
f326d3edcbdd14fd
0423d9d9262609f9
