f990be027ff4
0e90a20dbf94
f94f3308a0d6
f8e059fadf43
fa606f017179
f3c0900d0061
ee00ea057fdf
0d4093049008
eea0a2f3608f
f980c3e6df3d
02e04cfc60aa
e99fe401bfb4
eeffe4e78059
017fb0076069
04bf99047040
0acf85fbdfbb
f6e0ed00f08c
e22ffefb908b
03ae710b7047
fa506cfedfff
143044f56025
093f32004e8d
05df67f71fc2
ffafb2059136
f540ab06effc
e1cf3911b07b
07a03b040f5a
f51ff4008ea4
08d12c04b11e
038ebffc8111
e7a02c0ae0d5
0c8e9cfdbf60
f990be027ff4
0e90a20dbf94
f94f3308a0d6
f8e059fadf43
fa606f017179
f3c0900d0061
ee00ea057fdf
0d4093049008
116f5f0caf72
069f3d1940c3
fd2fb503af57
16801dfe604d
11101d188fa8
fea051f8bf98
fb5067fb9fc0
f5507c044046
0ed09308cff0
ffe1de08b047
e71fc7048f4a
06c05cfff013
043ebe0250aa
f32f6de8effd
f67fa3fc308f
fb2007136fa9
f57f5400506e
0c8e1df8611b
fc707a0a7040
00df5115d007
ed508eee304b
142038eeffc8
fd5e7af2d0ae
1650c80a1fda
f990be027ff4
0e90a20dbf94
f94f3308a0d6
f8e059fadf43
fa606f017179
f3c0900d0061
ee00ea057fdf
0d4093049008
eea0a2f3608f
f980c3e6df3d
02e04cfc60aa
e99fe401bfb4
eeffe4e78059
017fb0076069
04bf99047040
0acf85fbdfbb
093f15ff0f74
1de002047f75
fc6191f4afb9
05cf96014002
ebefbe0aafdb
f6d0cfffe173
fa309a09003e
00704efa9ecb
0aff57f93005
1e40c8ee6f86
f87fc8fc10a6
0b000cffa15c
f73ed5fb6ee3
fc9142039eef
187fd5f53f2d
f391650270a1
f990be027ff4
0e90a20dbf94
f94f3308a0d6
f8e059fadf43
fa606f017179
f3c0900d0061
ee00ea057fdf
0d4093049008
116f5f0caf72
069f3d1940c3
fd2fb503af57
16801dfe604d
11101d188fa8
fea051f8bf98
fb5067fb9fc0
f5507c044046
f15f6ef7400f
002e22f75fb9
19003bfba0b7
f95fa5003fed
fbd143fdbf56
0cf094174004
09905e03ef71
04effaecb059
0ab0afffcf93
f391e407bee5
039f88f5afc1
ff40b0ea5ff9
12cf7411efb6
ebffc9111039
02c1870d5f53
e9cf39f60026
f990be027ff4
0e90a20dbf94
f94f3308a0d6
f8e059fadf43
fa606f017179
f3c0900d0061
ee00ea057fdf
0d4093049008
eea0a2f3608f
f980c3e6df3d
02e04cfc60aa
e99fe401bfb4
eeffe4e78059
017fb0076069
04bf99047040
0acf85fbdfbb
f6e0ed00f08c
e22ffefb908b
03ae710b7047
fa506cfedfff
143044f56025
093f32004e8d
05df67f71fc2
ffafb2059136
f540ab06effc
e1cf3911b07b
07a03b040f5a
f51ff4008ea4
08d12c04b11e
038ebffc8111
e7a02c0ae0d5
0c8e9cfdbf60
f990be027ff4
0e90a20dbf94
f94f3308a0d6
f8e059fadf43
fa606f017179
f3c0900d0061
ee00ea057fdf
0d4093049008
116f5f0caf72
069f3d1940c3
fd2fb503af57
16801dfe604d
11101d188fa8
fea051f8bf98
fb5067fb9fc0
f5507c044046
0ed09308cff0
ffe1de08b047
e71fc7048f4a
06c05cfff013
043ebe0250aa
f32f6de8effd
f67fa3fc308f
fb2007136fa9
f57f5400506e
0c8e1df8611b
fc707a0a7040
00df5115d007
ed508eee304b
142038eeffc8
fd5e7af2d0ae
1650c80a1fda
f9b0c0028ff4
0e90a30dbf96
f94f3208a0d6
f8e059faef43
fa706f01617b
f3d0900cf05f
ee00ea057fe0
0d409404a009
eeb0a3f3708e
f970c4e6ef3c
02e04dfc60aa
e99fe301cfb3
eeffe5e79059
016faf07606b
04af9a048041
0acf85fbffb9
092f17ff1f75
1df002049f75
fc5190f49fb9
05df95014001
ebffbf0abfdd
f6e0ceffc174
fa209808f03f
00704ffaaeca
0aef56f91004
1e40c9ee6f84
f86fc7fc00a6
0af00cffa15c
f73ed4fb6ee4
fc814103aef0
186fd6f52f2d
f391640280a0
f9a0c0028ff4
0e80a30dcf95
f95f330890d6
f8e058faff44
fa606f01417a
f3c08f0cf061
ee00e9057fe0
0d309504a00a
117f620ccf73
06af3f1930c6
fd2fb503bf57
167020fe504d
11201e188faa
fe9051f8bf97
fb3067fbafbf
f5407a046045
f16f6ff7500e
005e23f76fb8
18f03efb80b7
f96fa3003fee
fbd142fddf55
0cd095172005
098060040f71
04effaecb054
0a90afffdf93
f371e107dee7
039f89f5bfbf
ff30b0ea5ff6
12df7611dfb8
ebffc611103a
02a1870d5f54
e9ef36f63025
f980be027ff4
0e70a60ddf97
f96f320870d7
f8c057faff42
fa506f01317a
f3b08d0ce063
edd0e7058fe2
0d309604a009
ee80a0f3508c
f950c1e6ff38
02d04cfc50a9
e99fe001cfb4
eeffe3e77054
018fb007506a
04df9b047040
0adf87fbefb9
f6c0ec00e08c
e23ff8fb708c
040e730b704a
fa306afeefff
142047f57023
096f33008e8c
060f68f72fc0
ffbfb2055136
f510a906dffd
e1ff3311907d
07803b042f5b
f51ff200dea4
08912f04711e
03cebffc5111
e780270ac0d7
0cde9ffdff5f
f980be027ff4
0e50a70ddf98
f98f310860d8
f8c057fb1f43
fa406e01017a
f3a08c0ce064
edb0e5057fe1
0d009704a00b
119f660cdf74
06df3f1910cb
fd2fb603cf58
167025fe504d
111022189faf
fe8051f8df95
fb3067fbbfbf
f53078045046
0ea09808cff4
ff51de08904a
e72fbf04bf4c
06905fffe012
048ec00220ab
f35f6ae8eff6
f69fa2fc108f
fb2004137fae
f59f5100106d
0d0e21f80119
fc50790a5042
00ff5215c00e
ed3089ee2045
14103eef1fc3
fdbe79f290aa
1600d00a3fde
f960be028ff6
0e60a80def9a
f99f300850d8
f8c057fb2f41
fa306f00e17a
f3908b0ce066
eda0e4059fe1
0d109904a00c
ee609cf3408a
f940c0e72f34
02c04dfc30a9
e9bfdc01ffb5
eeffdee76050
019faf07306c
04ef9b046042
0adf89fc0fb9
097f1aff3f74
1dd00e04bf76
fbd18ef4cfb5
05ff98014003
ec0fb70abfdf
f690cbff5172
f9f09808f042
00504efb1ec8
0b2f5bf93003
1df0d3ee9f80
f88fc5fbd0a4
0b0011ff115c
f7ced1fbdee1
fc114103fef0
187fdff59f29
f2f15f0250a1
f950bd027ff6
0e50a90def9b
f9af2f0840d9
f8c056fb4f40
fa206c00b179
f380890cd066
ed90e1059fe2
0cf09904a00b
11af680cdf77
06ff4018e0cf
fd4fb303ff58
166028fe504b
11002618bfb4
fe9051f8ff92
fb2065fbbfbe
f52077043048
f19f69f7300b
011e22f77fb4
18d046fb40b4
f9afa2004fed
fb4141fe0f54
0cb09917400d
097063043f73
04fffdec904f
0a40b4ffef92
f2a1de082ee8
03df89f5dfbc
fee0b0ea5fee
131f7d120fbe
ec0fbf111040
0201880d9f59
ea2f2df61022
f950bc028ff5
0e50a80def9b
f9af310830da
f8c056fb3f41
fa206d00b17a
f3808a0cd067
ed90e1058fe2
0cf09904a00a
ee609af33088
f920c0e72f31
02c04dfc20a9
e9afd801efb4
ef0fdee7404d
01afb107306d
04ff9b045042
0b0f8cfc1fb8
f670e900b08c
e23feffb4089
047e740b504e
fa1067feffff
13f04ef5301f
09af3700fe8d
062f6bf74fbe
ffcfb204f138
f4c0a506effe
e23f29118083
07803d045f5e
f51fef014ea4
084133041121
042ebffc0110
e7801f0a70da
0d4ea3fe1f5e
f930bc028ff6
0e30ab0e1f9c
f9cf300810da
f8b054fb5f41
fa206c00917a
f380890cc068
ed80e0059fe4
0ce09b04a00a
11cf6b0d0f7a
070f4118d0d3
fd5fb4041f59
16602afe304a
11002818afb6
fe7050f8ff92
fb1065fbbfbd
f51076043048
0e709d08cff6
fed1de08804d
e74fb704ff4c
067060ffe013
04fec201f0ab
f37f66e8eff0
f69f9efbd08d
fb2004139fb4
f5cf4d00106e
0d9e25f7c116
fc30780a3046
013f5115b013
ece083ee0040
141044ef2fbe
fe2e78f260a6
15c0d60a4fe0
f930bc028ff6
0e30ab0e1f9c
f9cf300810da
f8b054fb5f41
fa206c00917a
f380890cc068
ed80e0059fe4
0ce09b04a00a
ee4098f32087
f910bfe74f2f
02b04efc10a7
e9afd601ffb6
ef0fdae7604b
019fb107206d
050f9c045042
0b0f8bfc0fb8
09bf1cff6f74
1de01404cf77
fb718df4cfb3
05ff99015002
ec1fb30abfe3
f660caff0172
f9d09708d044
00404ffb5ec7
0b4f5df93001
1dc0d9eeaf7c
f89fc4fbb0a4
0b0013fee15b
f7fecffc1ee0
fbd141042ef1
188fe4f5bf27
f2c15d0230a2
f930ba027ff5
0e20ac0dff9e
f9df2f0810db
f8a054fb6f40
fa106c007179
f370870cc069
ed70dd058fe2
0ce09d04b00c
11cf6c0cff7a
073f4318b0d4
fd5fb3041f59
16602dfe404b
11102918cfb8
fe7051f90f92
fb1065fbdfbe
f50074041048
f1cf67f7300a
017e24f78fb3
18b04bfb10b4
f9bfa0004fec
fb113ffe3f55
0c809c172012
096064044f75
04fffeec804a
0a30b5001f93
f251db087eeb
03ef8af5efba
fed0b0ea7fea
131f82121fc2
ec1fbb10f043
01b1870dbf5d
ea5f29f6101f
f930ba027ff5
0e20ac0dff9e
f9df2f0810db
f8a054fb6f40
fa206c00717a
f360870cc06a
ed60de058fe2
0ce09e04a00c
ee4096f31087
f900bfe75f2c
02b04efc00a7
e9bfd501efb4
ef0fd9e75047
01bfb107106e
050f9d045044
0b0f8efc1fb7
f650e700b08d
e25feafb3088
04be740b4050
fa0068feeffd
13f051f5501e
09bf39012e8d
063f6cf74fbc
ffefb204c139
f4c0a306d001
e26f24116087
07603e047f5d
f51fec016ea5
08013203f121
046ec0fbd10f
e7901b0a50dc
0d7ea5fe2f5f
f930ba027ff5
0e20ac0dff9e
f9df2f0810db
f8a054fb6f40
fa206c00717a
f360870cc06a
ed60de058fe2
0ce09e04a00c
11df6c0d0f7a
071f4318b0d4
fd5fb4041f59
16602bfe304b
11102918bfb7
fe6050f8ef92
fb0064fbdfbe
f50074042047
0e609d08dff6
feb1dc08804d
e74fb6050f4e
068061ffe013
050ec201e0ab
f39f66e8efee
f6bf9dfbc08c
fb100313afb6
f5ef4d00006e
0dbe26f7a116
fc20770a3047
014f5215c017
ed0081ee003e
140045ef1fbb
fe5e79f260a4
15b0d80a4fe1
f930ba027ff5
0e20ac0dff9e
f9df2f0810db
f8a054fb6f40
fa206c00717a
f360870cc06a
ed60de058fe2
0ce09e04a00c
ee4096f31087
f900bfe75f2c
02b04efc00a7
e9bfd501efb4
ef0fd9e75047
01bfb107106e
050f9d045044
0b0f8efc1fb7
09bf1dff7f74
1dd01604ef78
fb618cf4dfb1
061f9a014003
ec2fb10acfe2
f650c8fee172
f9c09608c044
00204ffb6ec7
0b4f5ef93000
1db0dbeebf7a
f8afc3fba0a4
0af013fea15b
f81ed1fc3ee0
fbb13f044ef1
187fe5f5df26
f2915b0200a3
f920ba027ff5
0e20ae0e1f9d
f9df2e0810db
f89054fb8f40
fa006b00617a
f350870cc069
ed60dd058fe2
0cd09d04a00b
11df6c0cff7a
073f4018b0d6
fd7fb3042f59
16502efe304b
11002c18bfb8
fe7050f91f93
faf064fbdfbd
f51073042047
f1bf66f7300a
019e24f77fb2
18d04cfb10b4
f9afa1004feb
fb0140fe3f56
0c709d173014
095064046f75
050fffec704a
0a30b5000f93
f241d9088eea
03ff89f5ffb9
fed0b0ea7fea
133f82122fc3
ec1fbb110044
0191890dcf5e
ea5f28f6001f
f910ba028ff6
0e10ae0e1f9f
f9ff2e0800dc
f89053fb7f40
fa106b00517a
f350860ca06a
ed50dc059fe3
0cd09e04a00c
ee2095f30086
f8d0bde76f29
02b04efbe0a6
e9afd2020fb5
ef1fd7e75046
01afb007106e
050f9e045043
0b1f8efc0fb7
f640e600908c
e23fe7fb3088
04de750b4051
fa0067feeffc
13f053f5501c
09ff3a016e8e
065f6cf75fbb
ffefb204913a
f4b0a206e001
e27f22116089
07703f047f5e
f52fec019ea6
07f13303d122
046ec2fbb110
e7801a0a30dc
0dbea7fe5f5e
f920ba029ff7
0e10ad0e0fa0
f9ff2e07f0dd
f8a053fb7f3f
fa106b00317a
f360850cb06b
ed40dc05afe3
0cd09e04a00c
11ff6f0d2f7b
072f4518a0d8
fd7fb3042f5a
166031fe104a
11202a18dfbc
fe5050f91f91
faf065fbefbc
f4f072042049
0e40a108cff8
fe51dd08804d
e75fb2051f4d
065061ffe013
052ec301c0ad
f39f63e8ffeb
f6cf9cfbb08b
fb200313bfb8
f60f4b00006d
0e2e28f78116
fc20760a3049
016f5215b019
ece07dee003b
13f049ef3fb9
fe8e78f230a1
1580da0a5fe3
f900b9028ff7
0df0b00e1fa2
f9ef2d07f0dd
f89053fb9f40
fa106b002179
f340840ca06b
ed30d9059fe4
0cb09f04a00d
ee1094f2f083
f8e0bee79f26
02904dfbe0a8
e9bfd0020fb5
ef1fd5e75043
01cfb0070070
04ff9d044045
0b2f90fc2fb7
09ff1eff8f72
1dd01e051f79
fb018bf4efae
061f9c014002
ec4fad0adfe6
f620c7fe9172
f9b09308b047
003050fbbec6
0b7f60f93fff
1d70e1eecf75
f8bfc1fb70a2
0ae015fe715b
f85ecdfc6edf
fb713f047ef2
187fecf60f25
f251590200a2
f8f0b9027ff7
0df0b00e1fa2
fa1f2d07c0dd
f89052fb9f3f
fa0069fff17a
f340830c906c
ed30d9059fe5
0ca0a104a00d
120f710d3f7d
074f451860dc
fd6fb3043f5b
165033fe104a
10f02e18dfbf
fe6051f93f91
fad063fbdfbc
f4e07004104a
f1ff61f74007
021e24f79fb1
18b053faf0b2
f9bfa0004fec
faa13efe6f54
0c509f171019
093067047f75
04f000ec7044
09f0b8002f93
f1c1d508beee
040f8bf5ffb6
fe90afea6fe4
134f87121fc7
ec3fb610d049
0141880dff61
ea9f22f6001d
f8e0b8028ff7
0df0b20e2fa4
fa2f2c07c0df
f88052fbbf3e
fa0069ffd17a
f330820ca06d
ed10d6059fe4
0ca0a104a00d
ee0091f2e081
f8a0bde7af21
02904efbc0a6
e9bfcb021fb6
ef2fd3e7403e
01cfb106f071
054f9e043045
0b4f91fc3fb6
f600e300608c
e25fdffb0087
056e760b2053
f9d066feeffc
13e059f5501a
0a0f3d01de8e
067f6ef76fb9
ffffb104413a
f4a0a006f003
e2df1911208e
07504204cf5f
f52fe901fea6
079137038123
04dec2fb510d
e7801009f0e1
0e1eaafe8f5d
f8d0b7027ff6
0dd0b20e2fa4
fa4f2c07a0df
f88050fbbf3e
f9e069ffb179
f320810ca070
ece0d605afe5
0c90a104a00d
121f750d4f80
077f461860df
fd7fb3046f5b
164037fe004a
11003018ffc5
fe404ef93f8f
fac061fbffbb
f4d06f04104a
0e20a608dffa
fdb1dc085051
e76faa055f50
062064ffc013
05aec40190ab
f3df5ee90fe3
f6ef98fb908b
fb200213dfbf
f63f48ffd06d
0eae2df73111
fbf0760a204c
019f5115b020
ecb078edf036
13e050ef4fb4
ff0e77f1f09e
1540e20a5fe5
f8c0b7029ff8
0dc0b30e3fa6
fa4f2a0790e0
f87050fbbf3f
f9e06affa17b
f340800c7070
ece0d305afe7
0c90a304900f
edf08cf2d07e
f890bae7df1e
029050fba0a6
e9bfc7023fb6
ef0fd0e7303b
01dfb206e073
053f9e042047
0b5f93fc4fb4
0a6f22ffcf72
1dd027053f7b
fa7189f52fab
063f9e013003
ec5fa70aefea
f5e0c3fe1170
f9709208a04a
00104efc1ec5
0bcf66f94ffd
1d30edef0f6f
f8cfbefb30a1
0ae019fdf15a
f8aecbfcdede
fb113e04eef5
187ff4f64f20
f1d15401d0a3
f8b0b7028ff7
0dc0b50e4fa6
fa5f2c07a0df
f8704ffbef3e
f9e068ff817b
f3007f0c7071
ece0d205afe6
0c80a504a00d
121f770d5f83
07bf461830e4
fd8fb1048f5d
163039fe1047
10e03518efc8
fe5050f96f8e
fad062fbffbb
f4c06d03f04b
f21f5ef72005
02ae26f7bfaf
18905bfab0b1
f9cf9c006fec
fa413dfe9f54
0c20a5173020
09106904af77
04f001ec503e
09d0bb005f93
f131d0091ef0
043f8bf61fb4
fe60afea7fdd
138f8e123fce
ec4faf10c04e
00a18a0e2f65
eadf1cf6001a
f8c0b6028ff7
0da0b60e3fa8
fa6f2c0780e0
f8604ffbef3d
f9d068ff717a
f3007f0c6071
ecd0d005afe7
0c60a404900f
ede08af2c07d
f860b9e7ff1b
028050fb90a4
e9efc5022fb6
ef3fcee72036
01dfb106d072
054fa1041046
0b6f95fc5fb6
f5b0e000408d
e25fd5fae084
05ce780af056
f9c063feeffc
13c05ff54016
0a4f3f023e8f
06bf71f77fb6
001fb303e13d
f4509a06d005
e30f1210f092
07504404ef61
f52fe5027ea6
072138032124
053ec4fb110c
e7800a09b0e2
0e7eaffebf5e
f8c0b6028ff7
0da0b60e3fa8
fa6f2c0780e0
f8604ffbef3d
f9d068ff717a
f3007f0c6071
ecd0d005afe7
0c60a404900f
122f790d5f84
07af481810e5
fd7fb1048f5c
16303bfe004a
10e03518efca
fe404ff95f8d
fac061fbffba
f4c06c03f04b
0df0a808dffd
fd51db086053
e77fa5057f50
064065ffd013
05dec60170ac
f40f5ce90fde
f70f95fb6088
fb200013dfc4
f67f46ffc06d
0f0e30f6f10f
fbd0750a004e
01bf5315c026
ec9073ede032
13c052ef5fb1
ff6e79f1f09b
1520e60a6fe9
f8a0b5029ff8
0d80b40e5fa9
fa7f2a0760e1
f8704efbef3d
f9d068ff617b
f3107e0c6073
ecb0cf05afe8
0c60a604900f
edd088f2b07c
f870b7e7ff19
02804ffb90a4
e9cfc3023fb6
ef2fcde72035
01ffb306d073
053fa1041046
0b7f95fc4fb5
0a8f24ffff74
1dc02e054f7d
fa2189f51faa
065f9f012004
ec6fa40acfec
f5b0c0fdb172
f9309208904c
fff04ffc7ec3
0bef68f94ffc
1d00f3ef2f6d
f8dfbefb20a1
0af01dfda158
f8fec9fd1edf
fac13d052ef5
188ff8f66f1d
f1915001a0a4
f8a0b6028ff8
0d90b60e5fa8
fa8f2b0760e1
f8704ffbff3d
f9c066ff417a
f3007d0c6073
ecc0ce05afe8
0c70a704900f
123f7b0d6f85
07cf481820e7
fd8fb2049f5c
16403efde049
10f03818ffcc
fe304ff95f8d
fab061fc0fbb
f4a06c03e04b
f23f5cf73004
02fe25f7bfad
18805ffaa0b0
f9ff9d004fed
fa113bfecf54
0bf0a6170025
08f06c04bf78
04f001ec303b
09a0bd006f93
f0e1d0094ef2
044f8df61fb3
fe40aeea8fd9
138f90122fd0
ec4fab10c051
00818a0e3f68
eb0f18f5e017
09e03af61fca
fcd09f033f60
ed609512df6c
12ef6912df6a
f5ffc90a2035
09d035f61fcc
f63fcdfcc09d
033f5f09f038
fca09df65fcb
09f035037f60
038f5ff5ffcf
0a1032039f5f
f62fce036f61
fcd09bf62fcf
036f61f62fc9
028f8c038f62
fca0a0f61fcb
0a0034f63fc9
fcc09c034f63
f62fcbfcb09f
f60fcd0a0035
f62fc8036f66
fce09f0a2033
f60fcdfca09f
09d034038f62
fcc09e034f61
037f65fcb0a1
032f61036f65
fca0a2f63fcd
036f60fcd0a1
fcd0a109f036
0780290a1035
02ff86fd5f36
fecf4f086fa1
0b1ecbf4112a
f5f11cf0a180
f9600e00b087
0a3fbcfce097
0390a20a6fcc
fe9f4e0bf049
00308cf60f83
f80f93f2ff82
f78fa5fa7097
09d04bf91106
f8cf89f8a08b
f6cfa0fecf96
f86fa8f70f8e
07d01f0db0ab
fd6078f7403b
f90052f4d034
f82058077fa0
f8305f04b006
08f063061f89
f7c052ffc090
f8e061f82052
07a06efd1fe6
05ef46ffef36
0b1ffc055ffa
0b30140a7015
025f50016fd4
028f3cff6f5b
f5afe2fb5f9e
00209b09dfea
01af5d0410e6
0b7fcbfc8f28
f94f9300bf3e
077ea8f5b167
fa7155f44119
0aefa4f9af63
f66086f63ff4
f1b02e0dbff4
f9b0170290b1
fcf07d028f49
07609afd405b
013f50f87feb
fb6fbaf4ffb8
fa806506b074
fdb0dc036f3f
004f86fb4fb5
fe7039f76fc1
faef74068f66
053fd609d052
f63f59f860a9
0c8fab04c078
080f6604ffa8
097fe5f89f4a
038f9dfc3080
fb104106e090
023f37077fff
ffcfab01ef1b
064fff03cf8b
0ee00309401d
f44fbefeef8e
044f97fecf3d
fae0cf038094
08afd10070ad
f5502dfe8f4f
0410a5055fe2
093eeaf650f0
f91137f9314f
fb5f73f7a00e
0440a908d006
0480aaf21013
0bbfc3050092
fa409c0b7027
04df71f38ff0
fc60aaf8e05b
066f6c067f6c
fb30b209f00d
f7cfc70a507b
09f04aff8f64
faffc109b036
06af8a094064
f8907cf4709e
07c093051037
097f91fa7080
06efa4fa1f51
f9af910730b8
080083030f79
090074086f7c
0930110c3fdf
f61007087045
014f6afcef26
024f58f76ff8
f59012ff4067
f7200701df88
00df60fae0b4
01d06fff1096
fa80460acf9b
fc2fa5f6d051
047e99f4e12d
fa3130f67151
05d055087f8d
0690b1091fb7
0070b9fa2f84
fd8f57f7d07a
003075fc606b
f84ff1f6afc0
f20fb8011f70
fdd08df57ff0
fae051f3bf9d
f8cfc5fa609e
f46ff9095060
feb05e0d0069
fd0067f9904f
f9e0b007ef8f
f4805bf59078
09406a05ffad
07e02b05604b
fb2085064f85
043fb8f7d098
090f7909cfbd
0dbfc8ffb074
0cd0230a7ff9
fbbf68080016
01af4af5c037
f35fbc077fe8
0290a7f3b00d
09803c000f71
097fe20e6018
05d09103df83
f8e06b0dcfd3
055ec3f5d197
fba0f6f90128
09afa002ffd5
fab03a0befa1
fabf8afd8fbf
07df60f6e04d
fd808aefbfb8
f9efd7004098
faa0ac033fc5
fd4047037f5e
fb9089f720e1
f9ef9cfd8085
0a5062f9d003
f99027f72fcb
08f063f20f6f
fb4facfc6f97
05b077f720e0
09502106ef76
069f6d011fb6
0b2f6609505a
079097fb3fdb
f6402807cf8a
000f40041000
0e8ffa0d8fe7
f420200b4059
0a1f9c0aaffc
08ffe806104f
03e06f00f093
00df820480d1
033fb901e0aa
fa2fccfa4050
f82fe304405d
0ccef0f9a122
f5e164f3c144
fe1fc8f84026
00705d00f060
fd501f052077
fc7fa50050d6
03ffc50cd01b
fb104007fff8
03f0a2f61fb5
089071f780c5
0170ec0a500e
f7e09904a017
01404b03af38
fbbffe072086
f910e2fcc071
f7ef2cf81045
00309d07f052
f54fc7f23fa9
fbdfedfa2059
020f5f036044
fdaf5108804c
090fb3f45fdf
f7006e0cbfd3
fbff0cfde06f
061f42f5fff7
0a6031057027
fb504c010087
05f006f96f4d
f8afaa00f077
0b600af3706b
f4605cfaaf5e
013f6c001f7c
044f0af72165
f8b110f84102
0240b006ff9c
f98009080050
fe5fbe0620da
03a08cf78f61
002f72fc4088
022073020083
037fb9fba0e0
00ff4606e009
fab0d406b030
fd405b0a4fdf
02b0d1f9b004
fd5075072031
05a076f76f85
ff406afcff8e
f76fe9f4ffc8
064041f53f64
f4efc005705c
fad03909b01a
0b4fc3fa4fd9
f89081f6707d
f2d029ffc08f
0e4faf0e8fb8
010fb3f54058
08bfe5fdc08f
08402c06effe
f4cfd6f48fca
0750bf035f7e
fedf7bfc2f5f
f1c01ffc1f46
09cf9009504b
03cf22fc0181
fb918afa011a
022fd0f5005c
06afbc04e04c
08d0ba005f7d
feef7ff99f31
fb9f4f01af40
0890180bcfd9
f7902d0e005c
0d3060fd0071
05708008e054
08705efc7071
f8bfd402d081
fc1fcc074fe2
02403cf7bf73
f9406dfa7f4c
06afddfa4fd8
fbb0c9f70f71
f19fddf7d0a0
03ef9df8d04b
fd0096fd6f91
fde081f7f041
033ff4fccf4a
f3801a02005b
f87058035f79
f9803efddf24
fb4fbbf56050
f4d059094fbb
f7a006fa9fe1
fadfeefd8065
fc0f58fe6f97
f91f89facf4d
010ea5fd812f
f9c17cfa0150
f62025faf050
071fb7f5e03c
02d0a20a3f87
fb7fbbf84065
02df2bfa0fe6
00ff6cfd407f
feaf62ff708b
f5201ffd90b4
fb30770d100a
07f047006f51
fc00bcf6dfbb
047fc30c601e
fb70620cd07a
f8d09b05ff4f
025f70fbc070
07509af8f097
f81056fd7077
03df91044f5f
06507809c040
fc10cff93fa4
01a06f022f5b
f4302d00d083
fb2f6a034088
0200eefe8f6a
faff38009f44
ffa0cefc6f5c
08aff702b080
04d0af0c6fd0
fd1fb8fb0f64
f73f9c0c3f67
032e74fc7166
fdf168f63137
0a0070080f9c
fa2fa804002a
04af8ffab070
f96064055feb
fa4ff9fe1095
009f8dffb04c
ff2f2a03bf7e
f7cff2f8a0c7
005069fd50b5
02df83057fd9
fdff6bfa1fd1
001071f5f037
09bfa0061f63
f55fd4fa2f5c
f8b051f84fc3
fc40a1f42094
fda06104af79
097087057003
f6708efe708d
0ac057f57ffb
0edfd9fd6f51
0180d50a4f7c
f2400004d0be
f7d02c05b017
0b2f9901c0ba
f72049f81f2d
ff00bf06907e
030069ff7fac
fa8fbbf99fb0
f8ff7403c0b5
067e86fd9114
fb5127fd113f
fc407d0bcfa5
f8405109afbd
f6f034029070
054fa4044096
f89021f7d013
f5bfe10a104d
f6efacffff25
fedf45fd609c
fa8fd5014086
0a6ff90bd021
092000fdef6a
05603e002f86
0ab099f80fdd
051f6d041fa4
fcf05808801d
f4cf89fa5082
fbefae08cf66
09703df89fbd
f9a06a018f69
05f070038f8e
0680d00590bd
fdef530ad006
0a8fa3ffb078
f2702200e0a3
01df3c0c1fab
097fb40b4fd4
091fc7070ff5
fcafb8f58061
f4b076f8e074
05ff9c013057
057ecb01d110
ff516ffd415d
05e0befb9074
07afcc04efb9
fa7f5f05e01a
f9a069057074
f3401af80001
f37007fc4f59
00d099016049
03af6b0a8010
f7101a065f4b
ff90daf44010
f47fd0fe2f02
00007ffc409c
06207406ff83
02bf80ffef59
fd6097facf5f
0b906dfb1095
05cfa909df6f
08f08b06907a
f66f8ef8e02d
0a9054038f5e
fbdf95f8c03f
f4405605cfe7
f7901303f03a
04f0a9f5a01f
ff8f84024f3a
0440cef54048
fb5f4efe305e
ff0f8f076fd7
f8cf7ffa8063
f9306e025070
025ed9fe610b
fe6159fd216e
f80f91fa7045
f8806cf4a083
fadf95f72f3d
fb4f8906e08e
ffcf67f87fd9
024f5f06801c
ffa0c9fdf05e
f6effa0ab02b
09903400c073
01cf60ff7f81
0050b4f23fc4
faaffa0a6012
080056f9dfa3
064f7000ff69
058f92fb204c
061f7a051f8c
f5dfca079f42
09c05806c074
f86fc2f3ef77
0b505f096055
fbdf6e0cffb5
0adfd6068fe4
0b0feef44fea
f7603bf6603f
09aff5046066
f69039fc0f85
f77039ff2081
04a07dfccf5e
06c09c03603d
f81083066039
02decafed180
02f141fab16d
081faff56f94
fa508ef3e04d
07508afb5055
fa5019076fbf
0a702805dff6
f6801307afd7
01ff6803ff70
fa3fbcf39018
f65009088043
052f71fccf60
016f690cafdb
005f29ff10c3
f6dfc905301e
09b071036f29
fc10a40b5075
fff075026f91
052f8601ff94
fa4fd204e043
057f76f9bf8c
0a4ff4f68fd4
f5f048fe909e
f7a058f96f32
f6e03c006f61
009f1afbcf8a
03c0bb09a005
0eafdaf20048
fd3f7304105d
f6bfd3fd3f79
08f042f7d08b
f840880d3fb0
fc6e90fd4180
fbc149ffc12b
f66012f8af95
f92f6ffc1049
f5efa70a1fe0
f74fa1fb3f68
ffd054f57008
0b4012faafea
052016f5e037
f2d0000beff6
066fc9f48010
f44fe101b07b
f440210330e1
fe50a30cffe8
0ae00304df87
f78fc4fc2fbd
ff5f6208e087
020f71063f4c
f85040084065
040f59fe906c
f44fe0f9eff7
f9b0bbfd8077
02d045f5c046
fd4f5a01bf4b
fec0bb0af017
00c0b9fe8f4a
050f98fbbf88
07efc10befa6
f5c05d019f8c
01f09cf8a001
096f82faa068
f8cfccfb2f4a
fc6ea3ffe14c
008170fb3142
055049f9505f
097fc2f6302c
f51fb8097070
fbdf97f75085
ffa07cf79fe3
0b604c0a9fc7
fa20c102af5a
0c8025fd10b7
fb807b00209f
0c2033fc007f
083058020083
0aa0100030b1
f7cf970ba03f
f71ffa0a900c
f6109e0ae04d
fd80b3065052
06c017f7bfa9
064f96020f35
01afae078f54
fe10a6f6ffc8
f5800104c08d
fdff99029059
053ff4f87030
ff4f78086fe2
056fb0fd9f5b
0500c1069fb2
f4c07e05d070
fb40270b4fc8
fa904ef9bf48
f9a08c098f52
fd7ec8fdb17a
00b165fbb175
f6df5304006c
f9ff91042f66
073fc9fb5079
fc8f7308e0a7
ff7070f40fc6
f6d005093fc4
08003c023f82
0240af002f92
06affd07d01f
f6c00df14ff8
0b503702c088
faafcef8bffb
f80f86faa05f
fcb0adfba04f
f800bcf70fe1
fe00aa07907e
06402801bf6b
05af7ff27fa2
f6ffebfa2fae
fe9079fe40ae
fb8f29078fa6
f71046078f90
087fffff4f7f
f98032fd6f97
f89f65f43058
f7c04e05dfe2
0480c4f8d006
fa4ff5ffaf52
f70f5608ef73
fccf90f7df72
fecf03fe713f
00014cff415d
02cf9ff8ff6a
faff75f7af8c
fb8fd0f7e05c
fabf79f9ff69
fb40900b1fec
038f52fde0a1
f5c051ff5096
0bf004f6cff5
05f03fff2093
f6dfee09f01b
045f86f4efe1
024f6fff307c
062026f78f98
fee09b02ef5d
0820a0f67faa
0ae047f76fc0
ffaf8c094033
fcf08cfa40a6
07dfa6fb0080
fd508804ff43
f7af5e039080
feff58f4703b
fdcfb6f5d025
fe4f5bf7702a
f8ffa8fc5f52
f740300a0fdc
f9e05502708a
feff70f50007
089f5f055f91
0a1f9ef8d03e
fe1ed601017d
ff2132fed16f
03f05e0580a9
08806904d070
f96fb7fc7f7d
f73057fb7f82
092fd9fe3f6e
01c0a1fe1080
ff0f8c02c0bc
09efeef70012
06d00c0ac03e
016f3efecf69
f7801b0cdfe3
fdd06e02df3b
093017f40fc4
f8ffbdf62f8a
f43fe4fe50ba
09602f0a0067
05e037fad0c9
0a9032025f6d
0ad074f9cf9d
f50fa5f93faa
f4000e07dfea
f8202b01a082
f5c06d002f67
02a084f8404a
ffe0b0fd8f98
fcef4808cfe0
fedf7bf7900a
fb5f820bafa0
040f7df580a6
03606afc5fa0
026e9e01f17f
fdd1550340fe
f82f99f95fd5
f68f97fda06a
f7ff4f09b092
04df9af7af2a
fce0b6090054
fd3f5cfa300c
f62fcd036f7a
f3bffb010041
f69004f7703d
fe00b805107c
fcc07f033f74
fc409b071fca
f8509907208b
05d041087f84
0ac027f97fe0
02ff6a076f0b
04bf7c05bfb8
f4cfca014080
077012fe20b0
f860a8022f19
082fdaf5708a
f3404801af6d
03406aff5f7d
078fcdf63fd4
05109a0640db
fb2f6e08905f
f2e0190cdfe3
ff70a0ffb073
092f6bf71064
fc004d067088
006ed9fd8162
fd312d00417f
05806f04e07a
f92f44069fb0
fb908f076fa4
f78f7afc3f91
f54fd8fdc09a
029f1efe70ba
f6f026f4a011
089ff90240ca
fecf69fd50b2
091fd0004f85
03d0a6f56007
06dffdf8afe8
f73f9702ef5b
feb063037f74
04cf97032f80
f49f9ff86fe7
07a047021f6c
f5ef7d08b06c
fa8fc8f66fc9
08303df9cfb5
08bfaffa5f5a
fdbf210260b5
f8c05e094fdd
f4802fff9f7d
087fe401c0ac
081f9c03f0cf
007f4bf5a047
066fc80c4fa9
047fb302906b
01b06e05109a
06ee9201115f
03114d03013c
09e0c505dfc2
06ffcffacfc0
06c015f7705c
f8702805e049
ff9fa5065025
fc7f84099042
0e2fb100c09a
035f23f76fc7
fb501b00ff88
0d3032f94014
069fbef35ff5
04cfcbf27fe9
f42ff404e04f
ff8f75029f99
0ea009fd4097
ff707df97f95
08efa008f07c
f7cff90c8074
f44f5df4efab
fa0050f42f94
fd5fb306cff5
f3b076f6b079
0bbf640a2fb2
f7cff7040066
09d09efddf86
0d8fdd0defcb
fea06ff9bf70
fec050067fcf
f8805505ff4f
08d0a5f8bf90
fe7ecafd0167
03213900515c
04f06d040f7d
fba087078f9c
072fbff8af9e
facf46093f86
ff2f3ffd5f2e
f8001d001f66
f42022f48016
03af2c0c200c
fdef5ff26001
f95ffc00bf6c
0020d80a5016
ffc037f6afe4
03df4907400f
fdb0c2043f73
024f8af4cfd4
0d2024f7cfc8
f93092f84094
fa2fc5f6afcc
046f98098057
fcd0540ae034
01d086f2d01c
0cafe0f60048
08bff3fb9f7e
0640680b9fc4
0120ab00e0ae
fa00310450af
0aeff409afd4
f7efe90aafa7
fa4fb9f7ef80
fa1f4ef8208e
048eaafd1150
fd4136fe815d
fc2fa0061f82
06bf5af8ff93
0a1055f6c08f
f73f82071fb5
0270d2097ff8
ffd071fff0bb
f90fe5fe0f6b
fd909b09501d
f96003084ffe
fe007fffff63
025f2aff9f76
ff2f810ae037
f89fedf59fb2
0a200e047f7e
fa0faa074050
023f56fad0ae
0d4057f4bfb2
083018fb80a3
f90f8d031f86
f51fb9044f94
ff9f89fb0f58
f5a00409ffd3
ff8f4407afdd
01e0930310c1
002f64f3f03a
fa4f44f58049
f7f007096fe1
01e07104a0d0
0870a4095f73
043f6df70079
042e8efe8138
00317ffeb163
0b3fa3f87053
04bfadf7bf97
072036f75f80
fb5f9106d09a
0230cf009089
06a00709200f
01f06efeef4a
0c7027ffbf72
f9bff909efeb
ff0f89ff4f6c
f37fc0fe40a5
faaff4007f81
fdb0c3058f4a
05d03402cf6d
fe906a086030
f7ffe603bf7b
ffd0a5092028
07706f034f78
f56f7afa3092
fe6098042f87
f9405df6a01c
067fd6f50048
0adf7ff4e032
0630b1fbcf80
002f4e02f087
0350d1090fd6
06cf950220a1
fac01af70066
f8702909bf7f
f82088090f76
fbdec7ffb160
ffa17f00d151
02d048f8cf7d
f7bfa207cf7f
05f0a5facf90
fb4fa4fb5f6b
082fbc012f46
f5000b0b0fed
f280290bb019
0bf02f025f50
fb2f4fff80aa
ff00ce007f58
0a1025025f53
02ff880c5fc8
030f1c05bf57
092057053f50
005f89f73fd1
f73feb05df65
ff6f49fb9095
faa0bafbc093
035f8ff87fbe
f93fd0f8cf90
f2cffdf6b02c
f5704e03c08b
078ff10570a9
fe4f8a0c0faf
fed0a1fc2f6f
f5b06904709e
fc0f80f8202b
05607104d057
f71f74083fb7
f56f67fd3fcd
008e8cfeb165
fc617103b0fc
07af84f92f94
03607bffa06f
f73f59076fd1
063fbff81f40
09cffa00d0bf
06aff2067f7d
0a4fd4ff0f89
f2f02f0c0fa9
0b3fefff60b4
06b014fb8fcb
fd607bf7a04e
07c03afe507a
f53fb2fce0bd
00bf4d09af9e
f6af94086064
06d06cf95f66
0a4034042f72
f7d0a402b07c
07b015f7200c
038fa2f51f81
03b0940a7fd4
05dfbcfd1050
fb5f34f5a07c
0230d309ff70
0a5fa602e0ac
f89f83fb7ffc
00f0740730ea
07c000080fa2
09ef97fb107e
061f9cfb004f
fe1e93007155
ff2173fca14b
089f61089068
063f9b066f4f
f65f8efad07e
f9e0a0f7cfb6
02609401ff51
09601000f06b
f31ff4016f64
f5a02e08001d
ff90790050a2
febf73078fd9
fe20b702df49
fa501b0bd024
feb097f88fc1
fae0a80b600d
075028fce0a3
094069f33fca
f68f93f72fb6
08505301ef31
f45fcdf90fbe
0b6065fc30c4
fddf45fd9f5d
f55050fbff28
072fbc0b5fcc
0a5fef07dfe4
02a072fc1f66
faff8600d083
faaf7706b07d
ff6fa1f8605c
f8cfe60e205b
04e04a0bffa2
034e92fb0133
fdd1a5fba109
0bd098f98011
02ef920a1023
f9004005c0bd
fccfdd01dfb5
030fa2049056
06afe70f6fe2
f73fd1fbb0c6
00dfbe042ff0
0490a3fcdf05
fbc0daff0048
097fc90c3042
068fa6fcf0fc
f81019fc5f87
f31f9dfb7fbd
fe8073049040
031fc7040012
089f7602bf05
ff6f80fcf03e
fb70660a008a
099fa4053083
0daff70c8f5d
054fb40daf84
0acf8af8bf9b
fe9fc6036fcd
0dbfaaf78f2d
0080e1f8ff10
fa1f32f9d076
ffc034faafc4
fb601efb6f94
fb50260b105a
fc2ee2fec187
f95183006177
02ef44062f7a
021024067f6e
0abfb0fc3fbc
f8c0d5fd807b
feeef5014096
feb040012f2e
000f9b0b7042
06b05b0320ce
052ff8fdef6b
02dfedfee0b1
047090fa000b
fae03c053f27
f74f5df86fbd
fcf037063f3d
f44004097080
04408efda0c5
047019f48fc1
02d008f4ffb7
085f6d0050bb
f7e012fbafac
011042fbff56
00a037042075
05d0d3fe3fa6
025100002f80
04dfd707afe4
f43f78fb2f7f
ffef2ffaa036
060098fabff8
fcff89f90fac
f71065082f8e
ff2e7300515a
fd6158003167
0a4f50f92f95
04ef7af89078
f6d058f8ef9d
f730a0facfb3
0e7fdcf65014
fe4095f62003
f43fd4001f69
fd7f7400af7c
0bafbc0ac005
fd50a20a2008
089fe8f6700e
f7c028038f6e
00808a049f7d
f4afaff6ffc4
f51f8b09b04a
070051041f85
fe105cfca0a5
071034fbe09f
020f4afce0ac
08d067ff10bd
ff5f3afc6f76
078fad04609a
07bf9809ffcf
f4706605a0c2
09ef7ef6704c
06cfc2f60053
fa1f530a7fc5
f8e056fa604c
fa6f84f8d09e
f6d05cfbb043
fefe9503317f
fd9172fed14e
082053077fb3
f51076f7d049
f78f71fd807f
063fb7085089
01a08dffcf7e
fd709500af19
ff908e03bf79
fdef86ff1f6a
00008600ff8d
f21019088fe4
ff0088f9efe7
07b025016f5f
fe008c09c060
074021fe205f
fbc085f98ff0
f3efee089048
09e01cfcf0cd
061044086015
fb40810ea02f
0950690af049
05407bfbcf90
062faefbbf2e
f5902b08c0b2
085fe8096fd1
03d07b0b7ff1
f88f86078fb2
fa2f47fa301c
fcbfb4064097
fa7f74fa5f73
08dfa8fa8f74
148043ebafbf
eb8fbaebafba
fa4f73fa2f78
08afa308dfa5
05808bf7505e
05f08908efa4
05c08b08bfa2
fa3f7208afa3
08bfa808ffa6
08dfa6fa5f74
06008bfa4f73
fa4f73fa4f77
08bfa1f74058
04806905b08e
05f08d05e08e
05b08d08efa2
08cfa305f08f
fa8f7508efa2
f7705ef7205b
f7305b05c08c
fa2f7105e089
fa6f73fa6f77
05c08dfa2f75
fa3f76fa7f74
05908a05c08e
f7505ef7705f
08dfa3fa5f76
05c08c05b08c
fa4f75f7705a
069fbaf7605d
f77060063089
f9ef78089f9c
14c032eb7fc9
eb5fc7eb6fca
fa1f79f9cf78
064085f9df78
f77063062085
f9ef79f78062
063087f77061
089f9ef9ff78
05f089088fa1
089f9ff9ff78
08df9ef9ff78
065085f9ff79
fa0f76088f9f
fb5f9afa0f7a
fa1f76087f9b
f7a063f9df79
084f9e08cf9d
08bf9e062086
f7b063f76063
f7805ff7a060
f7905ff9ef77
088f9ffa2f76
f9ff76087f9e
f7906206108a
f9af77f78062
087f9ff78063
065088f78062
088f9af78061
f9ef78f77062
fb7f9a063089
f9af7cf99f7c
066081f80066
150026eb1fd9
eb1fd7eb2fda
f7e06a065085
f96f7c085f95
084f99f9bf7d
f9bf7c085f9b
f7e067080f99
f7c066f9af7c
068084f7c06a
083f9706b087
f99f7e081f99
f98f7bf7d069
067083f98f7d
fb1f9c069087
06a085084f97
080f9706a081
083f99f98f80
069081f9cf7e
06a082f97f80
065082081f97
06608306a084
083f97068085
083f98f95f7f
06608306b085
067084f7f067
f94f7cf9bf7e
f8206cf7b06a
081f97081f98
065082f7c06c
fb3f9ef7d069
f92f83f94f82
f90f82f8506e
14e015eb3fe8
eb1fe8eb4fe7
f8306cf8106f
f93f82f8206e
f7f06df91f82
f93f82f8606e
06f082f93f80
06e07e06c082
f91f80f8106e
f8506df95f83
07ff9407ff92
f93f81f91f81
07cf93f91f83
05ffb007ff91
07108006d07e
f81070081f92
07cf9207ef94
f95f81081f8f
06f07ff8306d
f8306e06f07e
080f9306e080
082f9107307d
f8306e080f94
06c07df90f82
f90f8307007c
081f90f8206e
07007ef91f84
06e080f8206d
f8206ef93f82
fa0052080f91
07af8ef87071
f8df89f86072
14e00beb0ff6
eb1ff5eb2ff5
f90f87f8ef86
074078079f8c
07407b07df89
07107af89077
f8df87f85076
f88075f87071
076f90f89072
07cf8b07cf8e
07af90f84074
f82072f8cf86
f83073f8ef86
fa8fa5f8ff84
07507bf8ef87
07107907307a
079f8ff88074
075079f90f86
07607c07407a
06f079077f8b
07007b07af8c
f8af86075078
07bf90f87072
07307807bf88
f86076f89071
077f8cf8ef87
07bf90073079
f84073f89f87
f8307407307c
fa205707ef8d
077f8707b076
075f8a07a074
150ffbeb2005
eb1005eb3005
f88f8df8907a
f8907b076076
f8af8c073f8a
077f8af8b07b
f87f8e076f88
079074077075
075f84077f8a
076f8b07a073
f8f077076072
075f88f86f8b
f8b079f8e07c
fa5fa7f8e078
f87f8d077074
079075076f87
f89076f8bf89
f8af8cf8d07a
f8f07907a073
f8d075071f88
075075f8b079
078075f8e077
f8c078076077
074f8a075f88
074f88079077
075f89f88f8c
07d072f86f8c
f88f89f84f8e
075f87f8f078
fa8faa07b074
f86f8f07c070
072f8507d06f
14eff2eb2011
eb3010eb2010
f87f9207c070
07c071f84f8e
f85f91072f84
07d06ff9007c
f83f9106ef84
f8e07e06df85
06ff85f84f91
07d070f85f91
f9407e06ff84
06ef8307a06e
06ff8407c070
fad05ff9107c
072f86f83f8f
07e07407d06f
07e07207d06f
f9107e07c06f
f86f90072f83
07c06d07b073
07e07107d073
f84f90f84f8d
f85f91f9107e
07c07007b06e
07a073f9207a
070f84f83f90
075f88f82f8f
f8e07ef83f8f
07b073f8f07e
faa060f91078
f99083f9307e
06bf82f96082
14ffe2eb401e
eb001eeb401d
06ef8006ff80
f9308106bf80
06bf8008106d
f81f96f94080
080070f81f96
f80f9507e06c
08106a06bf80
f94081f98081
f83f95f81f94
06af82f81f94
06ef81f81f96
050f9f06ff80
08206ef80f92
069f8308106d
06cf8008106d
f80f95f99082
f80f9608006d
06ff7e08206a
f81f92f80f94
f9607df82f94
f94080f82f94
07f06ff7ff93
06cf7ef7ef96
08106c07f06a
08306e06ef82
f7df94f7ff95
07e06d08206d
051f9e06ff7e
06bf7f06bf7d
082069068f7d
14dfddeb7026
eb3028eb6024
f97083f80f98
f98082f7ff99
068f7f069f7e
f9708506af7e
08006cf97085
082069f7df98
f97084084067
06af7d08706a
069f7c06af7c
069f7ef7ff99
08306a084068
f9dfb0f81f95
069f82067f7e
f9a080f96084
f7cf9806af7e
082068f82f98
f9b084f7ef99
084067069f7e
f98085069f7c
f98082083069
f96083f7df95
f97082f97083
f7cf97f80f97
066f7cf98082
069f7ef98085
f7ef99f97084
f96082f7bf96
fa0fb2086067
f7ef9f067f7a
f7bf9af9e085
14efd0eb7030
eb502feb502e
086067068f7c
f9a087f9b089
069f79066f7d
f7af9ef9a085
065f7af9a089
065f79086066
f7af9af9a083
f9e088065f7a
f7df9c063f7a
f7af9af7cf9a
f9c087066f78
fb4062f7df9a
086068063f7a
086064064f7b
064f7d087065
f7cf9b088064
085062088067
f79f9af9c083
064f7cf9c086
f9d087f9b083
f9b087f7df9c
061f7c064f7c
f9c085067f7b
068f7bf9a084
f9d084f9c087
f7af9b065f7a
064f7df7bf9d
04ef9c068f7b
089060086060
061f78f77f9f
14cfcaeb7035
eb5038eb6035
08a065f76f9e
05ff79086061
f9e088f78fa0
f77f9c089060
062f7af77f9f
f9f089064f78
086060fa0086
088062fa2086
061f7708a063
f77fa0f9f087
062f79f76f9f
fb7067f7bf9d
065f77f77f9f
063f7af9f08c
f9d085089063
fa0088f9e08a
f78f9ef7bf9e
f9d088f79fa1
f9f08708805f
062f7a062f75
061f7b086062
089060f9e089
05ef78f79f9d
f9d087fa2086
f7af9ff9c088
05ff79060f79
f77f9ff78f9d
fb706308d064
