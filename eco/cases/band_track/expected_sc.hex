00b09205c0b3
0b6fc10ad078
ee5f3dff0120
1420390af14c
0c501df7107e
f79048f9a0a4
f56031080f87
05ff8408902e
f21019f96f6f
fd8f830da05a
01c0c0072fa3
f8f082f5cfbc
f5c027f5b07e
f7d052f6cfbd
03a0b3f9308c
fb708afe00a1
fdcf37f7df62
092fd6fc90b9
0dafa8f8df62
082f88034f4b
fcef3e097fb5
07107bfd2072
fc1f5a0a3063
075f6a0b404e
00d097080f9d
02f0bbfd30a4
f5203bf88fa1
0a108ef7fff2
fd3f2ff9b087
04706d09d033
093fcf063f73
fa7fbb0bd043
010f48f7205b
f8d05b0b804f
ebcf46015179
15b0210a211c
ff4f1ff90068
f8f049038f8d
fd4f5008b05b
f68056f4bfed
0b9fd306a0a9
0a5f9dfad09e
f4a03ef85fb7
f7df87fc20be
01d09af83f99
f99f69fb806f
f7604bf79f99
fac030f68ff7
f57008facf9e
09efa4fbc099
ff4f73f97fb3
f62059f52fb6
0d3ffef8df7a
05a097fc20b1
03f07cf5bfcd
f85f76024f4a
0a0ff3f99088
f9cf9508b04c
fc8f740a4039
f7e0610ad017
fa8f5a09307e
f5c04d018f74
f8e051f89f88
f98fae0b901d
f4b00af55076
fc5f7a065f60
eeff9504b13d
1440210b412b
fcff3d084f8a
099f9102cf78
082fb4f70faf
fc30870c0015
fe7f7f086066
f80066fc508f
02e0a508af70
f9efa00a501a
0c1fcc064f8d
f84f79049f3e
fc7f95097073
f8dfba0a5fd8
0310bcf9df73
046072097058
f6600306efab
f77070feff5e
01308afb0f72
f80fa5f4efc8
079f96f5cf6e
08106f07903e
fe9f87f80f7c
03c090fd90ad
01d0b6066f77
05dfad01a0a6
0c1fcc08506b
f78f67055f81
f8104203df76
fa0fb50ac003
ff1f5cf7b03d
0500c206b044
ecef4f02d15c
14300209a11d
0470a1057f81
0770a3fcb09f
03e0ad08906a
069f6cf4efd1
08400507ef88
087f7109003b
0aafb3077069
066f91fe60a4
0470c5f8908f
f8bf7ef65fdc
f96f78fc7092
f7afad0beff6
ff9f5909ffb0
084fc3fd50a3
fdbf76f5ff98
f4ff9fffff7f
0080b4fa20b1
07ef920bf020
0a2fba07df47
f81061f70012
00bf7cf98f79
09bfafff80a4
0acfd6f44faf
f6e0880c1fda
faff61fb008d
075f86f59fd1
0580d0fba0ad
031fac08a00a
fe00a5098fb1
07206d08805b
ed0f71010162
14d04208413a
020096fae081
fb7f6204cf6e
fa3f8307e052
f6ff87fca094
fef0adf6f052
05c092f5ffac
0a0fa8f94078
077f81fe7095
ff4f59058fb6
f6bf6a09e030
072fccf98f6c
fa606efda0c2
f5cfdbf76f6a
0acfb4097040
f4602ff77f89
05b07e0b3029
ff4f32f9d067
0640790ad008
f5c040f9709a
0a6f72fda0a5
fe4f51f76081
f5403c08006c
0560b3fa9fb2
03907df9efc2
0bffeff8e053
05a09d026f70
086fcaf88fc3
082f7408fff0
f56fa1063f95
00d0d1f87f98
f3fef4fbb159
0be0ee01d172
070f5f03f089
f4f001f81f9e
f63fc6f9af65
0120bbf77fac
f57f93fbef50
02af76f8df7b
08f050f95f8c
fe9f5a08d06c
f960a2fa0f80
ffe0bcfae054
09c01109c09f
fa500d08702b
0ab057f91f6d
0bc021fa6f63
fb309af55071
fdc09c041f60
09904ef7a05c
009f4cf67fab
f84fb2f8bf4b
fc9f8104cf88
f62fc1fb3f96
0ad02107cfa4
f52ff90930a5
02af6c0b0071
fa508b081fa6
0b6027f89fb1
0ab000f5e09b
f7e00b04ff5e
0a4ff4f57fa0
071f9e0a3fe5
095eb9ef00c4
fd9143f56122
feaf66feb0b2
f6a0570040cc
05d090fef0c9
f82f8f0a5fbf
0acfc5f53fb2
0690c001009b
0330a1022f49
079fa2fdbf47
0a5fc9f5dffe
060f71fd3f45
04607ffa5001
05a0730260a2
0c3ffbfbe0d3
08c0a6f4a00d
0a3fbf08801f
f8bf9bffbf54
fa7f6909afe6
09404ffe1f64
0acfb00a5001
f6f0aa0a0fbf
fcaf54f6c017
facf82f85fe2
06a0a60150ce
06f07cff1f11
0a4fe9fdd0b2
07e06703b0a6
08dfa4f78001
fbf05af7c031
f9b0970140b5
05af8ff9804c
15dfb3ebef7b
edd05ceddfc5
08507efaef6c
f8afc8fb8f67
fc709dfc6f6b
09f02c069065
05df7b080fd5
f64fd40880a1
06ff770b5fbd
fe30c3f7df85
03efbb092fdd
011f60061092
09104b083fbf
ffbf8d047fa3
08e09a0a4000
0b203609afa0
f99f8ef6e04d
f49fc8fa2061
056083f7103c
fca0adf59050
fca08bf4f048
051f7cf74f63
078054f8c010
f9a0b5052089
09107a0b5feb
06af3f08d07f
f90fb3fc8f2c
fdf0a206607c
fa6098f9f02b
f90fb0f5df71
fb007efa7f69
f6dfd4f74065
05115b062edb
f56ee3ffced4
0c006a0670ac
f4f0130a5fac
faf08ff62086
f5ffe3084f86
f93076093fc5
02bfa0f9ef6a
09d057f5e053
0c600f074f7c
04bf8504d0ba
0d102a082f80
01df6407b06f
ff1f71f52f9f
fb208506efa4
f60fa9045095
063f5d05a099
049f74f8df69
fa60890340a3
016f71f96f63
02bf7d06408a
0d0ff7093094
087053ffcf9a
08d03c0640ad
056f6dfa7f49
01ef4af7a08b
090f7f0610a9
037f6ef81f79
03df5d090fa8
fed05008af5b
f6f07cf85033
f91f56084080
ea8fea101060
164fbe138029
fa307efb9f70
f88f7af8e084
07709a09cfb7
084fac0a9073
f93f72f98f90
f80f9ff98f62
f7b04e0360c9
f91063088098
f87f8cf7604a
06d032f9d045
f980710490b6
05ef8df6305a
058f88fc1f66
08d055f95066
06107df65060
f74f71077f81
f79059f8308a
f7a06dfa1f99
f9b09406ffc2
073f9ef79f8e
083fa1f5e068
f88079091f8a
07df9a08bf82
0aff66f93062
f75fa509cfb3
f8006cfa6f71
f8207df7207b
f9cfa9fa2081
00c08e096001
0a3fcb0300ad
08ef0bf070fa
f6e115f470e2
0110c8011080
febf6fff90b3
009f6300ff85
f6f02601b0b4
fe7f6f0360c0
f580210190d4
f4d05a0bcfea
fe6f4bf4c040
0affe3012f45
f9bf4308ffc4
033084091fff
02408efd5f6c
02d0a6096012
09cfef0060a2
f6a0400abfda
fcef6a0360a3
0bafcf09e01b
038099ff4f4f
fb8f43fe5f37
f60044016093
fe7f6fff30bd
f5002df5e01d
feaf330afff6
0b3fce018073
0bcff2ffe0d1
01e083ff1f73
093fe3089006
fdcf9aff1f60
097088f9bf94
028f88f98052
02b15702bed6
fa9e95026ee3
f7cfaff8006d
071f4ffe9083
079f86fb506e
f9efa2f9af78
fb0f9707efa0
f7efa2f99fae
f91076f9806a
f85fb5f890aa
08705a080fb3
08109405af7b
07006bf72071
fc7fe008b068
faa083098f87
fad08ff9df73
053f89067f8d
f820aef8afa0
063f9307607d
fcc059050f68
f8c08df8d06e
05bf6405af77
f74094098fa6
0a004807c058
054f66fa4081
f90fb5f95087
f7ffb6f8f089
073f69f92065
f79fb2f8409d
02df89060f96
f3ffd603cf68
f47fd6fcd0b5
f4bec209814a
0b410c09a121
f41fbdfb909a
ff6079033f63
ff0f8008606e
ffc0c3f50fd9
02df6dfb8092
008f51fd3098
f61fc9059f47
fc90cefd508a
09cffef76fef
ffe0abfcb0a9
09501b0a404e
01af740b702b
fec0ac0a7046
ff9f5201ff6b
026f4ff49fe1
f40014fd20ad
031f47038f62
f63fc6fa40a5
0a8028fa30d3
fd50b0094049
fda08bfce0a4
02cf680ad038
018f3e08e062
f40fca02ef68
f76fc20be043
f43fadf6cfdd
f3bfdef71fb7
f86004f49fbc
ff2f48ff9f6d
06ff65ff40b8
0c0126f25ef1
f76ee2f4dea1
04bf5a0280ad
f65fc009c019
fe4081f5203c
0b9024f50fc8
01ff30ffff5f
f42fe7043f65
01ff9e022083
08604efe3071
0aa003007f61
f82fd30b8008
01ef380a0031
075041024f63
fd208409ffd0
09e02ff42002
09902bfd40b4
f6dfb1fe00b0
f84fd70b5fee
fb108901cf56
0820470010b3
09e038ff00ad
092024087012
f27fe3ff9f5a
026f6900ef48
02ff6a034f5e
0b1047f4b01d
fb60900b803e
09a03cfe40a0
015fcff47fa5
0a204a014f4d
07f040048064
ff8ece0ac133
03815309f127
045f6afe808c
089050099029
08706e08704f
044fa1039f6b
f7bf9e098041
f9d073f9e074
053f55032f5a
079f6f0a003a
075f4f098023
fb7073099052
fb109bf69fc0
023f7f030f55
0a605c022f5b
fa20a10d104f
f7ef76fb60aa
084f80f58faa
f7b07dfe40ba
f53fc1044f80
06af3cf50fb1
f67f7705cf65
048f69f46fe9
06a04b036f69
0ab0650a3023
fab07904ff41
039f62019f6b
04bf9cf66fc8
f58fa10c6051
f8cfb4050f80
07afc106f078
f4803e07bf9b
f9911dfffeb5
0a5eda035e9a
05e09707206c
04a0960690a6
053071f77076
fd5f6a07afc4
04608af9705e
fb7f7007f09b
f6705b07afa0
fa2f3bf53042
0330b2f5a041
f3f02bf86f90
08dfaffa5f7a
066fd404b086
f7405f02a0a4
f5005bf7bf91
f46040099f64
08afcbfe6f66
fb1f88039080
fb9f6a05d06c
f6005509efa1
fe3f79f8905f
f5604cfb2f96
0a8fed09cfab
05c08d067080
0b3fd6f6e061
fb9f4907a08d
04b0b708bfba
fe1f7ffa7f4e
04bfeefc0f56
08602b05bf5f
f9d083fbd092
136fdcef00a1
e8300fefe07d
041f7c00df62
fcd07504ff65
f89fa9fb609a
07c052f77fcd
07cf6df30fde
061f68f8efc4
091f8b0b6037
059060093025
fa70740befdc
063f50027f61
f71f870d002d
fa3fb1043f64
f5bfbf014f41
f6efa4022f63
087039f4afdb
08cf7bf88fc4
f8afbff58fe3
f5bfb006b070
f86fa503af59
052f47f58fa7
f75fb709e022
fc80840af02b
fc30910c5012
08e063fb706d
f82fb1f66fda
fa7080090044
090046f42fec
fcd05dfa7fe5
f44019fe9f70
082023007086
f2dee10ef0ec
09d126110108
0b3038f69009
fbd0a609c004
0c402df56023
034f610b4fdd
0c601509cfc1
04cf6effe09c
01df48f6dffc
0a6043fea095
00e0aa04b0bb
fd10bc00a07d
f57fbff3aff4
f82fc9079004
00cf64f61014
021f3dff3f62
f76fd8005f66
fbf08cf39027
029f55f4c00d
0c101ef5bfe5
08902cff9f6e
fab080027f6a
07b01cff7f47
069038084024
f6b00afdff7c
01bf2b099037
fe50b80b7ff9
058f31fe909d
018f5ef47ff7
008069f5f002
ff7f77f62012
f67fc3f78ff8
ef80b90c2f04
116f7b0d9f15
f61faffeef42
01bf80ffc0ad
f33fbff60016
09d04df80fdc
08f0010130cb
f37fd20adfea
f4f016fe7f5d
ffb082088ff6
fed09003e0d2
0bc0190a0fee
f57fe3f72ffa
faffd70000c8
016f650a1ffe
f7401b003f54
fc3097006f67
f79fa9fe5f58
f58fca0040a3
feaf120c501c
fe70a9fe7f44
f5dfca018f32
f41fccf5b010
017f7109b01f
f74feef6501b
f72fe20a1027
00df3101d0bd
f4bfdcf9100a
ffd0a8f3e008
06501bfe70b4
fd40c2005f6f
08103d038f34
06f120f5aeed
fa7eb9f86ee8
f7afb80a301e
f9ff6cfed0b7
f9208509102e
f89073f58fda
06af54f8afec
07d073f79fb1
07f047f46fe2
08f07c09a02d
fbf084fc00a7
062f6b045f40
f9c07f023f46
f9afb1fa709e
0a7022fed099
fbe09ef83fca
08f04809501f
07bf7a09403c
f7af98f47fbb
08803afd3097
052f71ff30bb
f7008c09802f
f60fb3039f62
f8d078fda0a5
047f6100af60
04efabfd108a
faf0ac090046
f79f90045f53
f72fa7fca0ac
05706801af86
04a0a1f91f72
fd6f56f8ff6f
11f077eb9fc6
ea5f7ded4fa7
0b2fa3f53f9d
f5002606609f
fd0f6af86033
fdcf4609dfa8
079fc808a08b
04409607ffc5
09cf9cfc3f56
f35027f65050
f6f029f98f50
0b6fd605b065
02e0c6fa8f9f
0170a3078fb9
07bfab07d0a6
0240b4093fae
fdaf49f7304b
f5d04c0a1fc3
0b3fab074fa1
f6a033f7e058
04b09c07efa0
fdff7905309e
040082f9ef95
f69032f92f82
fbaf4507707a
00f09608afc3
f4f066f9af84
02608e048073
02809d082089
fa7003fcbf6f
f75fc005cf95
f70fa3093072
12efa5ed0038
eb007decd05b
f4bf9d084087
fd709609b055
fab091f9b062
034f7cf49f84
f63fb1087f7a
034f7e06bf70
f8408e0af0a0
fa209f04af84
f7c0a8055f64
050f6f088058
f7efe6f7af87
079013f5cfbd
068f7cf9f09d
f6ff9ffa2f96
f3afaf07bf67
069f67f75f9c
f69fc2fab070
f5dfb1059f87
042f83067068
f9a09a073f67
f9df91081062
f9f08cf7afa4
f81097fd50a1
038f4cf5cf8e
07c03908408f
f990b40a705a
f68fb0f9b096
faefd8f46f99
035f74084071
fe20d7045f56
131f3df120ac
ef20d2edd0c3
08a06209a03e
fe2f0bf2cfdf
ff7f5df63fd4
fe20aef47fde
fcd088090043
fdb0b802af7d
feb092032f57
024f8efad099
fc408ef60f8e
0a801909a059
f3cfd4038f62
022f70f72fc8
08603bf9708f
01ff52fc10ab
024f8404df58
fec0cf028f86
09d038062f57
012f43fcd070
014f79fb40a0
ff208af4dfc4
f44fcb0060b1
07701f0b301b
09f00c0b8045
ffff75f58fee
0b9008050f79
0b00110b1042
099050f3bfbb
fe8074051f9e
045f4e09107b
fd50a20a2052
126f3bee4081
ef00deeac0ac
f98fb7fb5065
ffaf6efba077
033f7c054f5c
0a70160a301b
f7cfdaf8af9b
ff30a3fba081
f63ffe089058
091ffb031f37
0a902f09903a
0ac04bfa1099
050f62095051
f71fed06ef64
f5bfa8f6bf97
0ba027fdb085
f62fdd06cf81
0b90370a3055
09e03d057fa0
fd00a800ff6d
fc609e094041
fd109efbe0a2
08e07af96085
02df6cf4efde
08702cfef0a9
f54002f6bfbe
fe20c3028f54
f46fd6fc50c2
fc50aefac062
fdf071fad08c
079f7afa2f7e
097f4d04dfa6
15afe7eaafd5
eb603dec4011
f7903ffabf7a
09803df69f93
f9505f07c0a1
0a706905ff80
fb6f8506ef8d
082f6609a06c
07607708607e
f930ac08008c
07406f095087
f9807a056f6b
f6afcf04ff7d
f84fad08605e
f750bd0b4f77
fa407e08a067
f8bf9606efa5
06e040067087
faf07c03b074
08c058f88f82
f8cf9bf67f8f
f95083f49f90
f9a073077f87
f980a607af91
fa6064079f86
08702506df6c
fc2065f95f80
f6dfacf94f77
09806405a073
f89069f72f85
f8002908501b
f5501bf37010
0e7095f1af28
ef6f69ef1f34
f5d00a0040ae
091faaffff47
f4300c002087
fa9f4801609b
084fe6f4b015
0380a9f2f00e
0020c4012f44
fecf3cf5600c
fd6f74fe80ad
fe0f5c0530ba
04708cf5f01a
f67043fbdf59
014f29f3f01c
0cf00bfecf88
f4bff30a3021
ff9f720a9fea
f6300cff60ca
02e0b8f5e00b
0a3fbe0020ad
072fef079fa0
065005096028
0aafc30cbfe2
f3e00100bf4d
fc5f5002b0d1
00d0a5012f4d
f4d01ef45017
0230baffef6f
08100bf5a020
066092f8502a
f74f77f86f76
fd416e039ed3
04de90024ea1
09508cfaff7c
f9c09df64041
f90f98fb1f7b
fb9083072074
0610790320bb
05e06efa6f8b
058092098fcc
07908c07308a
fa106c06cf84
081f8106708a
039f73fb4f96
04b057facf90
09ef97fa3f73
faf06b07dfa0
f9ff8f06c094
04c08507bfa6
f81077fc4f3e
087fabf5a062
f9b09703409e
05e084f73055
fa0f6c0b5fb0
06308005f08d
07d06902b0a8
f84f70fc1f6a
f83078f67062
fa0078f8a07a
f9ff7df8d044
f9ffaa09afb4
08ef8df9f04b
fac07ef6a0ab
e8206113c029
136fce158004
09a066068079
0a9055f84079
073f8bf75fa5
f83fc6f9d076
f86083058084
f56f98f7bfa0
f7cfe2f7a078
f77f92095f88
f9cfc2f92f61
08ef8b093f8b
f89faa07a090
034f7ff66f8c
04cf64f5a04e
08105f06908d
06ef8f081fb8
0a204bfa709c
081f4bf73f79
f87f9bf8df8b
06ff8c085f6d
092046f5bf90
f84062082096
fa4069f8a08d
08807ef95054
f86f8af9a0a1
f6dfa807dfa6
066f78f7cfaa
f93f9bfa805f
fc303ef79f8d
06ef95081068
0640880b7fa1
002eb1fb2143
01d155fe7131
f9d04707dfad
fac06cfaaf70
fb104df7df78
fb908ef80f98
f7f063f71045
05b06cf61048
f9a064fa2f64
f8c07806209a
f99f81091fdb
f7005b076095
04f075f5b048
fdcf65f7308b
f7b07003e0ac
f890890650a8
fa8f7df94f82
08b05df6e06d
094074faaf82
07509ff91061
068fc908f07c
07807306dfa0
f8df8c07ff90
f6907df6907d
08c04901f08a
f8b06306e0a6
f8cf7cf80041
04ff83f9208b
062090f8303d
fa606a071083
f60032093001
0acfac0170e1
12f096efaf21
ec3f70ecef6d
0a1fc900e0b0
02c071fb5f50
fd4f7bfd3f69
f98f58094fdd
fc5f620affe7
0550b00a8fce
0c5f970330a1
03e072fbef6e
fc6f7ef4e02e
f6d01a0adff6
fd3f5f00d09f
f940330440c5
0c9fe4ff9f79
f690420bcff8
ff0f5a00af4c
05a0aaf52040
02d0aaf7f01c
0a7fc4fd3f60
fcbf48f66030
faaf4c010f43
05b090f74044
077fe6085fe3
fd6f5e00c0cf
f6b050ffcf62
0b3fcb0c1fbd
f43032f5b034
fb6f4ff6c047
02d085f57039
09805cf87f91
0bd0600acf7d
eb805c155fdf
11af84131fab
f940810af05b
fd50c0085061
f87f9b0c0070
fbb085f64f8a
f85fb806206b
fc3090080f9f
f76f8f099057
0b501702df9e
067f8406f062
f71f9d095089
f4dfaef9d09d
07c03af87f94
08603af8cfb6
092046fb80a2
fdd0cdfa6091
f48fcf060f86
f65faa08606b
fce0da045f7f
f74fb2fa8068
f86fb9064f81
fb908105bf79
f6ffd1fb9095
fd5092fa008a
f62fbb0b2058
fb60b9f800bf
04cf5108a057
076f81078067
067017fbf093
0e7ffc00bf60
0bafe2f3cff8
0daf15efe0dc
f2e0f4ef30d6
ffbf54fb20b7
0c5002feaf55
f55feef7bfdd
f7a0090a301b
f53fe1f42fcf
0a1fe2fe7095
0c000df69ff1
00c0b909a032
0a7010f69ff1
07fffd0c8ff9
0c5ff202bf2c
0740000b8000
fca0b3fde0af
ffc0b8f5efc6
02f08ef6afde
fddf6e00d075
f4aff901cf6d
00d07f021f7b
fdbf5efd70a4
0c601ff48feb
fed0aa008f7e
01af420100a9
094ff2fe6094
081fcb099011
0260a90a2045
f1b01cf63ff2
f5400cfe10bf
07dfe3008098
0200a9fe60c9
fb5f640110c2
f3110710cf04
0d7ef40fcee5
ffef4bf41015
fe5f51003090
0acfe709dff7
f6001cf42fff
08a0000110b7
f6a035fe9f6e
0100ae0a9015
f4e03bffb082
fe5f52fe80af
f7501109a00e
0b4003f50ffc
08effef99ffa
0370920a401b
fe2f8301b09c
fd8f85ffa0bc
ff6f620a9000
0250a70b302d
fd1f7ef4100c
01b0a100cf54
0520a0ff90b7
f76037f44fb8
0330c5ff60ab
ff30b1ff60a6
ffe0b60b700d
0130a50baff6
08cff1f55ff0
0140b8ff30bc
f92027ffaf38
036f6ffd8080
fea073fed0ab
102f26ec20b4
f1d128efb0b4
028f63ffd099
0b5ff9021f6c
08b019f73fbd
013f40f3fff6
ffe09b075042
001f610a401e
fe80c0fd10ad
f47009092000
ff40a0ffb0b2
0010bbff7f7c
0820050ae00f
094ff702af4f
09f01908301c
ff207ff65fd7
0a7013fe307f
0a5fe003bf5a
017f77f89fd8
ff2097f4ffc3
0170acfc10ae
ff0f46f66ff2
febf67f40fd7
ff6f64f4afe1
f3dfea043f4e
fee0dbff60bd
f62fd708c050
0d6fd9097039
f6afeff91ff4
01905efe80b7
050f71071072
059f64090075
ed107a112ffd
16bfb7146fce
f5ffabf7206b
06af81fa6084
08a05df97f67
055fa5f7df84
f4ff87082080
0a602f08d054
f71f930a9f8a
f6ffdbf86f87
f59fa4f8a094
0a004df840ac
074076f8ffab
fcb077f74f98
096071f8f08c
f840a7f87fd0
f73fa207af64
0a403707607a
f84f95fa705f
f890b4f79f87
f94083f9307b
029f7bf9307e
f52f8cf84f81
04ef65f79f9b
0a7061f69f87
04cf57088f7b
06ef66fa8f88
03ef68fa409a
f91f9e067072
05a026fa6f9c
00df50f37ff9
f6002e071ff2
1010d6f07f24
ed6f52ef6f28
0c3fd3fce080
0180990070a8
ff40950b9ffb
fe8f8e00c083
0040be007084
00c0870ca008
0b4fec0ad010
0ba0050a2fee
08bffb01bf71
f4501806ffe6
fef08df51fdc
fbbff40a2fee
f4fff209cffe
02b0c20090a7
fcff4400e0a4
096fcd094fec
f75004000f58
0270b6ff109f
f4b00af8a01c
0b8fc1ff4f6a
f6902afdb0ca
f7a029f4a00d
02b087fe20cd
ffa0ab01c08c
03a0b8f6300e
fdff780a5009
01c093f51010
032071ff10d2
fbff6bfd3f54
f83040f80068
064eaff8511a
fa2142fbf12f
f86f8002b069
fc3f8a0b6fa1
fc9f72fc5f55
06ffa905208f
08afb602a092
f8d05ffddf6b
f6f058083fd0
083f9ff4d04b
fadf4af62039
fd5f59f5e064
faef710a3fb2
045032faaf7f
09bfb00350bf
f95f5408afd2
0a4fb3f8005b
05ffb1f6305d
f99f64fa9f7b
075f9afb2f6a
08cf84fbef86
07807d07cf9f
fb9f9301909d
f66046fd8f64
f63027fc6f59
f9c064fcef5b
04f0c40a7fb6
083fa107ffa3
fa0f7002d093
03ffb7fd4f70
faff8df8af68
0a1f90f4c057
ea9fdf159079
14002213e03e
0a3fa703f09e
06e089fab063
f9206804c0ab
063f82f7805e
0a3fa702c097
069f97055080
066f8d094f9f
f8407407a07e
05b0a80450a0
f8ff690790b1
08dfb5080f96
079fcafc2f5d
f8a0730420ad
02408cf9804c
f8ff56fb8f69
f8cf7707bf94
f6a070fccf70
f7f076075fa6
f94f990a2faf
06d08c08df94
f5f073095fc2
f6307d090fa9
07bf9f096f9b
07e07e03808d
f63062f72f4e
072f9d06009e
0b1f9cf7103e
06403bf6e043
fb1f7709dffa
fbdf4c06efd0
f711460bfef3
084eb80c7ec8
f5502e0a7fda
f5003e0c2fce
09ffd80c3fb8
0a3fb8027096
03e0a3f55022
03408d025096
f6e068093fe9
098fcb0bffd0
f38045059081
f7d065fc3f6c
0c0feafc4f49
f740530b7fd3
fadf72095fef
f5a055fb3f49
f68044f5603d
fa2f50093fde
fcbf7aff4f56
08efa209efc5
02f09cfdbf60
fabf8bfb7f57
0b5fa4fc6f50
05f0d1fddf6e
faef7c03d099
ff3f6902e098
fb0f63ff3f5e
0570b8f52037
03a0ab0100a9
063fcb04b075
f6304109cfe1
f82f6003c089
f711500caed4
082e9a0aeeb7
05a09cf4a035
086f91f55025
08bfa6fbff67
0b2fa4059094
01009af46035
09afe10a9fb7
01e093096fbd
089fc803f0b2
f5402c02c0b7
0adfca03e0b4
0640acf5a019
fd2f84f41030
0a7fe6ff8f1d
0480b1f6101c
086fcb02e0ac
f74069091fc3
fe1f58f54ff7
f43040f7601f
fc4f7d02509d
f5405207efdf
04a08f016098
07cfcd0afff5
fb3f3708cfea
07dfb8086fd5
05707400e0b9
032086079fc7
f9ef6f010091
fd4f9c0c4fb6
0bafc90530a4
f5004500508a
f6d13c09feec
09bef30bbee9
05c091f4d04a
fb206e093ff3
01a08709afe0
0580b1f45037
fb0f31fd3f8c
0affdffdcf7e
0a4fa9fd7f78
f8cf7cfd3f51
f3e03208cfd6
fadf4e09bfaa
f6d03003e0cd
058fc3073fce
0b7fd5fdcf64
04009bf67028
f5605ffd6f69
079fd504309b
f9df6ef6101d
f52041f51013
093fa401ef48
05708302309e
0400acfee092
04109df7d049
f5004afcdf93
f6c04808ffc7
04d09df4d01e
f75f7f076fc3
07ff9aff8f5a
fc8f9bf4203c
f5b0760a3fcc
050089092fc7
f8513f0c2f11
060eef082efa
02409802208a
044082008070
fd6f850a4fff
fb3f81f7b03f
f510370c9fdc
083fa20a0fc0
f6b04800309d
07609a02b09a
0a1fc70390e5
f78051f98f6b
0a6fd60240b5
fbefa80c3fda
f3a048f56019
03d0a808afd6
08df9ff6602e
f87061ff8f60
feaf87fe9f4c
02d080082ffb
f4f05103f0ca
faff7d0c8fc1
f57061002f9f
f4403a0280af
fd8f2b010053
087fad08ffe1
04909901e082
087fc0fa6f8f
05b0bafe0f7e
01e07a09afc7
07ffc8088fdb
09cfaf03f080
f911200a0ee0
066ed5090ea6
fbef730befc2
01a095f73013
fc4f66f6c01a
f8a04b094fdf
fdaf7101009f
038080f3801c
00a08dfe5f44
05309cff2f4f
fbff7701f0c5
f9a035f4c027
048093fc1f57
07afcb04c07a
f4c0250250a2
fccf71ffbf78
f9204c0170b2
0790a6f5f039
f7d032fc5f62
f7d05a0affb6
097fbdf4e011
0770a2f53047
fc3f620330cb
093fb8f5401e
f97f79f6504d
f9bf5af8b01a
fbaf5c09bfd2
f5307d03507c
f5604ff3f01f
07ef98fb0f5b
fdbf9dfe8f53
04b08c0a5fe5
faa1320a5ee0
046ebc09aec5
f370230cafb2
05c094f6503f
fa9f47fd7f49
fb5f710a9fab
01d0aa01b0bc
fa3f52fc5f68
f5603101a0a6
faaf5cf41030
037092f72000
fa3f61005f50
fbef7005f08e
f820300b8f9d
fd5f6ffdef53
f7603c00c0b7
090f90fc7f6e
f99f4600b0bf
fe8f6c0b4fc4
f7307dfebf45
04f090085fb0
f39052f7f050
084fc9089fca
02a0b0f5b041
fd4f7c01a060
087fc6fd1f42
01a0810310b3
07c0a7ff80c4
049082fedf5d
03107c096fb2
0010b100e09b
f6f048087fdb
f7313b0a7ec2
067ecf090edb
fd0f6aff309a
090fb30a0fe6
0a4fa5f55047
078fa4faaf51
f4f02bfedf58
f68072f7b024
0620a0f61009
06907f06408e
0a6fca09efc5
0bafb7f73003
0b7fbc0420a8
f86fa3fe0f94
f63049001f33
04e094f5e038
06df980b8fba
084fa7f86042
087fcaf6a02a
fcef61fcef80
06109bf8c038
fb2f8f01d098
03a09a02c0b3
fb6f2c097fae
06e09af7c000
fa5f70095fc2
0610a003c07b
065fb80a6f97
f5502100c082
fb5046090feb
04e08cf6102d
fa4f44fe3f73
f8e12c0b8ebd
05ee8f0a9ecb
fd9f69f41013
0a5fc4f5100a
072fa3089fff
f93f76089fc3
f6a02b08ffe9
0c9faf01f09a
f7905e03308c
f6b044081fda
098fb2f39055
03d0bbf60028
0b8fc60cefd5
fb6f9ff79035
fc2f50fd1f4f
058fd1fe5f88
f9a0480a1fb4
053074fc7f43
09cfeffd1f38
fdef6bfe9f6c
facf3b0310bb
f8903f0bffec
f6d03a098fdb
f7802103708a
04d0810080a2
07808102d080
f760420bbffb
f7e041f65038
fcef5e0c2ffc
05cfd3f6203b
f6f0480b1fa8
f3c0330380c3
f92135086ee0
04febe08eef2
f520670ccfc9
fd8f65fcaf5d
03c094fcdf2c
05c0a1044094
fa0f460a6fda
0c2fd200c09c
fa1f7b0aefca
06a05ffd9f5e
049087fdbf65
f68066f60028
fcaf8cf5600e
f91025fb9f79
0affe5f3601d
fadf62fd9f4d
fa1f6809efc9
fadf4304c078
08efb007dfbe
fb0f690dafd6
02b0a60bdfc9
f93f7306afc9
f66035fc8f26
fc9f7ef50042
fadf74ff9f80
0aafd5fdef5d
f9ff66085fdb
f6503703e0bf
06b0ae0a2fb6
095fc5f9103c
02a08cf40002
08afbe01c0c6
f7e11e0c2ed9
068eaf0a7eff
051081fbbf45
f9ef74fcafa0
f5006ffa4f65
f70044f8202c
f4e02cffef39
f9005e051072
fcaf6ff43052
f90041fcdf48
08bfb9f57ffc
fadf720480a4
fa0f7ef7c044
05504f0410b1
047076f6f016
f7a022064fc6
f3903ff6e02a
fbaf7808ffcd
f3e0530200ab
0160a008efca
037092f9bf67
08bfaf03009b
080fabf5d017
04c09df70042
0a0fabfccf68
f99f65f6a015
fbbf4700409d
f9bf6205f09d
0b7facf68056
027fd8f7f043
04f0ae0210ac
0680b901a0c7
f771390a1ed3
054ed709eedb
febf79f32031
f7c0360100a5
0630650a1fe4
f48081fc7f5b
faaf74f6d027
f92f40049083
0a1fdff54008
f89f5206cff9
086fb40a1fd1
f84056fb3f61
f6001608afec
fccfa4fbcf64
0b2fe403e0c9
04c0750adfef
06209d0a1fdb
05209efe0f51
f50043f5f038
097facf6202d
fcbf3001907d
f76057015099
fbdf9ef6b03d
0250a6f6202c
0490a70bd018
f85043044071
0aafc2feff76
fc2f5efc6f71
f6701b04d090
fc1f9b05608d
f4a026f75005
fddf7f000f6a
f7d12a0aeec2
056ecb086ed2
f69030092fc8
f6e04c0b6fc5
03908bfbcf5e
02806804d08f
03908df64007
0670b5f7701e
083fa0fdbf67
0450a209efba
0b2fc3fee09d
0abfb5097fcf
fa0057f29040
039076f92f3f
097feaf5d014
f64024f5803a
fbef99f57ffa
06406e08dfb7
09dfb7fdcf36
f5005df99054
0260a8f2f040
ff8f64f4005f
f5605a076010
f8f056fbdf70
037097f5a028
f3d05df6a020
092fd2f4e014
098fbffc2f41
f8d041f5d046
fd9f86fbcf62
fd4f4a01a0a3
09eff2f71030
f7313e0c0eea
064ecf0b2ec8
0b5fce094fd4
0460a702a0a0
fd0f840270af
08afa5f7504e
fd2f5f021094
05a0750abfca
f5803a09ffda
f5905309bfba
f9ef6dfc2f70
05e09805d09a
fa7f640c9fdf
f5c02c0adfb2
03d0680b2fdc
f63032f63047
01d0af0240aa
05207cfdbf65
fc1f3bf3401e
093fac00805d
f39021f4d032
f96f5f07ffbb
075feaf6d003
0480c3f61013
f89032f76040
080fbdfbcf6e
03c07e052088
0530b40250a2
f8e04802a0b2
fb1032fb5fa4
f6f04bfe2f6e
0b8fbcf7305b
fb0137092ef6
087ede090ed8
03e0d6fc5f6c
f71073fedf68
f5a0340a1faa
09df99099fd0
f5a05c08efee
05608702408b
03809dfdbf72
01107904e09a
0c1fc20bbfb2
0520abf58049
03b095febf57
fddf9efb1f6e
f8d03900e071
0280ab09cfba
0a1fc4f4a02b
f4d068fcaf4d
fc4f67fbdf6e
f91f450360b0
f7e039fc2f4d
09ffb4fc7f86
05709fff1f50
f89060f7403c
f5603e0b1fd8
0a5fc10b3f9e
f7500cfccf80
fadf83fff0bc
04b0a401c0b7
fcef9202d0b9
03c0bb0aefc4
096fc5ffdf57
fa5157086ee7
04ae970a2e9c
fb0f4cf4a013
f4e049fa5f45
f720470c6fc7
fbaf9504808f
0070b7095fc6
0560b2f63012
fcaf73002f58
f8a03efbdf3e
fd4f56fdbf50
f500750200a0
fc2f29017088
f7b04f074092
0290a1004f7e
091fc9f58028
fb9f51083fee
fa4f73fc5f4d
080fbafc0f48
04a0abf52029
08bfc3f86028
fc6f50f61043
04308f088fe5
fc6f5d0320b0
fdaf8903f0dd
fa9f73f51022
fd0f63f65046
062085f7102e
f59059097fdc
f9d03bf78033
03209c0a7fb3
0420baf5d015
fa8119099f34
071ed8092eb9
0b4ff50a3ff8
f5a028f5b041
085fcb03c096
f67053fa6f84
094fd2020078
fe4f71f8604f
03a07dfd8f52
fc5f4bf54019
fb5f310d2fbc
fa8f6b0510a2
fc6f6701a08d
faaf93096fc3
05b0880abfcc
083fdff7d05d
093fc3029095
f5801ffc0f57
f6f041f31010
088ffe00f082
05e082f5e021
f4b0640a0fca
0a1fadf43016
f8c040f4b026
fd2f7d0abfda
085f97fd6f72
fe8f750170b8
f6d04308afb2
0410adf34024
fa705cf4e02f
0b6faffd8f6b
04909cfcdf4c
f76157091f00
08fedf084ed4
0430930a9fce
f4c05e0b9fce
0550b404f0a8
03e08102e08b
fc2f99f5f037
f6805d074fde
027089074fda
08afb609bfdb
03b0a5036091
f5e0330340d0
07df89ff4f6d
f9df70fd3f67
fc2f3af46ffe
f6a060fd8f6a
03f08d0140b4
fb4f580490a9
02f0b20b3fec
f66059fb8f4d
0c0fbcf78048
f9df780310aa
090fa209efdc
090fb00460c0
0aef980defd9
06208afdbf36
f6306209cfbc
0510a7ffd0aa
03c0adfdef49
083fd30b9fb1
0830040260db
03908b01607c
f6314408cf03
064ea9085ec6
fd6f96fccf51
0420a10430a5
0c7fbefaef43
06a0abf51ffc
07bfc4005f50
f4d01d04508f
0240a00a0fc7
f8a0460adff4
f5302f013f59
0200a0fc2f5e
0a8fc303a08c
fa6f9ffc7f65
0310c4f6503a
f5006804409c
0460b7fe4f89
05907bf55047
f4005204209a
0c4fc0086fbc
04806efcdf47
09bfd009af9b
f5c04201d09e
03707ff7902c
f5602209efbd
f7304d08cfb7
fb1f5cf72ffb
05c0a10410ac
fabf4ff64011
fab02a04b097
f6605f010078
04007afe1f52
f621240d3ee8
041eb60bded7
0420a2f6604e
0610960570b2
f6f038f4b023
06bfc209efc8
f41044fe2f50
f66033feef40
f7d02700509b
0500a2fecf72
fdbf68f8e05f
08cfb20330c1
0baf9d051079
02d050fc9f7f
0760a304008f
04d06efd5f8c
094fa603108c
05109cfbff81
0430940bafe5
f8ef53fc1f40
fa1f3b0460d2
04d0a2082fc5
f48047023096
02a08e015097
f6e008fb9f3b
08cfa8fc9f7d
f64028faef80
02d09cfd3f68
099fdbfc7f74
03304ef6e028
fbff5cf4f01e
f690540130c6
f901170aeeff
041edb06fe97
0c7fbc077fd8
fcff7efb1f4c
fadf80fd2f5c
097f9b02f080
0510b7fccf34
05709c0aafbd
f51059faef66
0450b6fb0f7d
070fc0028065
05409af55002
05e080f74013
fc6f8af6b016
f4e02bfe4f60
f4f05109afad
0c5fcbfc6f5d
082f9dfcefa4
0b6fc7feaf5a
f7e01c0430aa
081096fc8f5e
fd3f7502d076
0260a0fdbf33
0550c4f6e039
f5f051fcff81
fbff660330de
faaf55fdbf56
fb2facfc9f2d
0500a90b5fcb
fdafacf6c03f
fbaf73fd5f5a
0adfc8f60057
f6f1330a2ee7
067eb6089ec9
0a6fb6027f4f
07b099fbef66
0390940a5012
0a5fc309bfc3
f590470a8ffa
fb6f560c9feb
04e082f5802c
0b9f96f3502a
f44047f43031
04a08f03a0a4
f630240e9fe0
fe3f89f77025
f5304cfd8f77
f64035077fdc
f6b01c09cfb6
fbdf7b077fca
fa9f69098fcc
0ba004fe9f49
f5a033fe3f60
0a7f8efbaf5d
fc6f670c7fc6
fc1f75fd8f86
fb1f55fd5f98
0270a7f7202f
0c5fb00a8fc8
09afa50a8fa4
090f90f4a022
03408a02c0b0
0670af018091
fbaf52040091
f851330aeec4
086ebc0c7ee1
f4f0400230cd
f6502afd4f54
01c076f52019
0440a0095fe0
f640230480af
02208ff5004f
008f6af35014
09ff9f003f5c
f91f81f4601b
f5304b0350aa
05709df6e01f
fc1f93f6100c
fbff5b085fd7
0600bdf6c053
f4e022f4b030
f8a054fdef59
f3002a0affba
fd0f3bf6403e
098f910b4fb3
07afd2098fba
093fa4fe4f6c
fa5f76fbff57
f5c054025097
0520b2015095
fdff96f5200e
0b0fb80a4fc9
0320a401609a
fa9f87f9503f
fbef560a6fc7
f93f4908efeb
f7112709fec4
085ec30aaec9
0a7f9e08ffd9
09cf9e02707c
fbdf4c006f63
fbcf66f6702d
fd6f5a0b9fbf
f8bf56fd8f55
076fd0f6a021
0110a604a09e
f6a044f62027
083fa2f64036
f8606df4104a
077fa6f8c04f
0aefcb00d0a4
f5a0570a7fde
036097f9d02d
f9bf59fc9f60
01d0850190ac
fa0f7a095ffa
fc6f740270c2
f62059fcaf96
f57012f52046
05f0a3023098
fa9f6c08dff2
078fc7fcaf57
02e09f0120ab
fdcf61f5a013
f9ef5dfc6f5c
f9bf7d0aefdb
fcbf67f53017
faaf7b03c0ab
f7213f09fed8
06beeb0d0e90
01e066f68027
fc9f4108efdd
00a09ffedf5f
06d085f5901c
084fb401e0d2
fc5f5c0210a2
f660550c1fda
06408d04b094
0470a10060aa
0360b2f6b00b
068faffe6f65
06ffb9fbdf75
f57059ff1f75
02807bf5a037
0650a90b0fa7
f7104f02d084
08ffdc089fd4
f5604103c0bf
04b09009dff2
0510cd0a3fdb
f71046ff209f
07cfd1095fe0
f4103808efc1
0490c7f76034
028079fd4f74
f8cf89f5504f
f6f03bf2e030
04707f0c2fe2
04e09e01a089
f5505ff3e033
f621190c0ef8
06bee30acedf
fd0f5b0c8fdf
0560770560c9
f3f04e036087
03a0aa095fbf
fc2f4af5f032
092fd9fe6f54
040081ffcf29
f68033fd8f81
fe5f6afd7f41
02d09a06c09e
093f9ffedfa9
f89046fd1f48
fd2f57feef84
0510ae09afb4
097fc5facf86
088f83081fb4
fa8f81fe8f53
094fa5fd4f53
09cfd803e07d
f4e06d0250b1
09ffb2ff1f72
0b1fae01bf60
04c067fd5f54
fa2f53fd9f70
05c0b2046098
070fa20380b4
fc2f6cfcef48
043071faff4b
fd4f5ef57ffa
0400a8f7403f
f8413b0c7ed1
04ceb40a6ecb
fb902c01e0bf
fbff55feaf6c
07afa802909e
0420c2086fbf
097fce002092
fb4fa2036071
094ffa093ffc
073f9e0330b7
fe2f6c0b0fc7
04b0aefe2f58
f5605af6303e
f93059f7300e
04c09509dfd7
081fa6f4b025
f3805c089fdd
fa9f7b0440b8
f8af5ffc9f47
0a0fc8f4e017
fb2f5d0befe6
f7603002b0ae
fb9f53fddf4a
fbcf6bf7f03f
f510300a5fc9
0620b0f6f020
f45ffdfdef4f
045079093fb4
05a0a0f6703a
f87074045089
fb3f970b7ff3
09efca05e098
fa814c086f18
04ceaf080ed9
fadf6cf5d04b
fc3f74002fa4
061fb6f8501c
f6407f02e08f
fb9f63f6700d
fbaf6604c070
03408d01e099
fd1f61f5d019
ff8f6cfc7f4e
f77074fc9f5b
f82f88095fe6
08dfd3045080
0a5fd700e090
0540a70b7fd8
0160aef6f039
fb5f7a0380a9
0affc402009a
085fa0fe3f31
fe5f6af4804e
fa9f8b0c9f8a
0220950440ce
f5d04e0b8fd6
062fb7fdaf5f
07cf7e01c09e
f5f035f5e029
09ffd2f7b04f
07308a0310ad
f8904103c081
f59057fd3f40
f54040f53048
f7d1290d3eee
096ea409fee6
04109af6e01c
06109509dfe2
fe1f5401f0ac
07afc1f4e023
facf6cf86002
f5407dfb0f6d
03f07bf5102f
f6f07f099fa1
fcff3f096fd5
086079fcef3c
f5903f080fca
082fa0fe5f71
fa8f6f0060a7
f99f5b0610a9
08ffa90b2fd5
04708b0810ba
05e0a90aafce
0bffd80440b4
fc7f7002c09a
0b0fb5fc4f60
f6d022ff6f5e
f5e05d03e090
fc4f7409cfe5
03e0890adfd1
f78030f69018
f7a04a02a08f
07afb00320b1
fb0fb60abfce
0380a7f7704c
06a077f4f058
f9e1220d5ed2
072ed1080efc
094fc2ffb0b9
092fc20adfc5
f9bf3c0390af
036098f6d040
09ffdbf4a047
fb1f84f8101d
05707f01c08f
fa8f630200ba
f6600a09dfe3
0650a1f5e028
f6905ef8a032
fa206df52036
f6c03ef82024
f9bf5b01f099
0aafd2faff6b
fa0f830490ac
faef56f42033
062095f43031
092fbffc5f62
f54052f73031
f60021fb8f6b
09bfa70a5fb3
0b7fd90bdfb5
06505ffe5f75
f9704908efdc
060075f59026
0490affadf50
05a055f85049
01a0a1fd5f4e
09efb1f69038
f9211a0f5ecf
06bec6088edf
081fbc0310a9
05607602509c
0490a1014099
faaf9603207d
f62026009094
fc8f84040097
04c06ff58025
04509b0bdfdd
0b0ff303709e
0a9fa5fb2f6a
045090f81009
074fb3f6d023
f560230aafd9
f7d04b0470c3
0a3fc8fbbf59
fb0f8e039094
02509ff5603a
080081fc5f74
fe4f6cf9304c
04108ff87038
f6e041054093
09efdff9af67
fc3f4e05f09a
0abfbd087fd1
0a6fc1f56073
08dfbc09dfce
f4703c09dfc2
077fc6fc7f54
0630abf3602a
04f093fe2f5c
faf147080ee8
06eed6087ed3
0690aa0260b6
0b6f9ff76046
fa4f7ef6b064
090f880360b1
fdaf6dfcbf41
071fb3fd3f7c
f580490560ae
f5e045009f59
f6c04afa4f6a
fb3f580410a2
08dfae036061
fa8f8904d08e
f3a05102e094
069fc1facf7b
f4206209dfed
fa2f8009bff1
fc5fa9f73050
fb6f6efe5f46
097fb8fe9f53
0bffa3fb6f49
f6702f0c0fe5
05d07bfd9f64
081fb10210b2
fb0f7e0b7fc4
073fbe0b6ff6
f9ef2b0bcfbc
06ffb6092fc6
03cfb3f60050
03107bffcf51
f56051f84044
fb112608ded9
048eb00a3efc
0660a6079fd7
05ff8a0b8fcf
0a0fc9fb3f43
f8e065fdaf66
0a1fb3f6e00b
f6f048f43039
0630930210b2
05008804b074
051085fe5f74
f6c029f4b031
07efc40b0fce
05806b04e09f
08dfa909bfdd
f67057fdbf57
012098fb0f42
f7704cf4705e
07108a00af59
fa4f44fb9f51
fc4f70f4b01c
07d06df6f048
f54053fdbf6d
08709202108f
0adfce0aaf99
06f078fcef65
0a7fd6f5a027
0590a60befcd
f6106af4c044
075fbbfa7f70
fbff85032072
f6f06109c004
f9211f0a8eb4
031ec7096ecd
069088fc5f69
082fcdf6d051
0350ae0010a5
facf65f8102f
f5b0410aafea
f5604a0210b9
f7c02003d096
083fb109dfd6
f9af8eff7f99
f8107b0aef9c
065074f5d048
fa506c07dfbc
f8c04a09dfed
f5e050049093
0b1f8e0b5fe4
043084fc3f6a
02909907dfd8
fa6f64021094
085fa0fe0f51
0850a303e09a
087fdefb2f5d
091fb90b6fbc
05e0b6f6003b
f9af5c0390a4
09cfac0abfc1
05e07500d09a
fd2f83090fcb
049fbef4701c
fd1f5aff0f4c
f9ef690a0fc2
f6a14a0b0ef7
03de9507eedd
ffaf83f47063
fc1f5ef5f019
f8d073024093
083f9704f0c2
fcaf6909dffa
04a0b5fb300a
0b6fac0b6fc4
f6e068f4a006
0790a203a093
f9ef7401d0a1
03e07800e08c
fc0f91fb8f51
f55052fd5f3e
0c8fc503a09b
0510bd02c0a0
f6d05e0bafc3
fc4f60f6f02e
faff79fddf3e
fa4f69fe6f56
f6e0520a5fd0
0affeb099fa5
f8603cfbaf64
f8b031088fe2
f99025fcef5c
fbff70086fb7
0b3f97f6c052
fbef55faaf64
f5003806dfae
f880350aafe3
0560aff6c029
f78143085ee1
046ed708aec8
f6204dfdbf50
094f86f5d03b
062085fd8f69
f76051fb8f6f
f5701df6d051
f8103d0750c1
0430780bbfce
f7b03b02d091
09bfd0083fc1
f6806301509f
091fc1f66065
05afcbf8cf5e
097fa4fd7f57
0affbef4e044
f8e01e0a6fe7
095f79ff0f59
fd3f6effaf61
077fb408efd9
f3402c0bdfec
092fcef62079
09efbd0a0fcd
f890550a7fb1
f810280330a0
f66053034073
f6703dfdef74
f90f940a3fcd
f73057f73037
f990360150bc
f7002ff5f031
0430abfc9f72
f9f12d0a7ec0
053eb308cee3
05a0af04b08e
fb6f49095fd0
04c08d0abfcc
02f0a6fc6f63
fa0f5501c0ad
faff560090a2
fb9f740230b3
04509703a099
fdaf720d4fc1
040085081fad
f37043fd1f58
07afb5fb9f75
fd5f410a7fd7
0adfb0f4503a
0590880580bb
f31022fc0f53
fd7f4ff52029
078fb0fd4f83
05b08bf33029
f4e052f6006c
fa8f6002c07d
f5e04af99f5a
f66053fc7f4e
097fb6094fc7
f59065096fcc
06b083fdaf54
06407c0370a6
fbaf9af6203b
f3b04e08afea
f6f05ff4b04c
f7b13d0bbef0
04bedb086eeb
fbaf57f6b02e
fdff69fbcf72
03609d087fd3
f89084fbdf8b
f6d037fd3f5a
fabf69f6a03d
f6c056f4202c
f7806309efe1
f5e0370c3fb3
046067fccf64
05e08ff63042
046fb8f73047
f5d061f7c037
f57fecf85037
f69056f68030
f47060f67029
05d0b201c0b5
f7e06ff7d02a
fb9f6a01a0b2
fc2f80f6403f
05b0b4fd8f36
fa7f43f7d018
f5e050ff8f5f
f68064035074
086f8dfb3f4a
05b0ae092fb7
f9bf57f7002e
052068089fc9
fd4f61fe0f5d
0c5fd5f3902f
f8e15a083edf
068ece07decd
fb9f6603a088
05505b023086
01809b0acfd0
f5c05cfbdf30
07ffc0fb4f6e
099f9bf43028
f58060f47007
092fb4f7504d
06b09604d089
fa6f730430a3
f5b04c0a9fe8
feef950340c5
0390a0f8b019
f5603e05d0a6
02808503b09c
f710030aafca
fbcf62ff8f68
0530b606ffd2
01408af6e00f
08808ffcbf65
0490b4fdbf47
f71050f5c030
0b5fcffe4f82
05e055f83016
fc5f63f47041
072f98f7603e
f75038f7206b
03307909af8e
f92f570260aa
06d065014085
f8b1170c5ee5
02fee6083ee4
f6b028f6a031
fd0f65023082
06d098099fbb
0300b7095fa9
02808f01b074
05207bf51048
f8603b08dfcb
05a082fcaf57
097f9b092fb9
f7ef8bfc6f7a
06408efd5f63
fcdf9cf56061
081f8803407b
fdff65f50046
0abfb30360a6
0b0f8df4b022
fbcf51fd5f63
09afa302e0b2
fb4f92f52022
082f8f03e09b
f4205703e091
f5e040096fb2
0b4fa002e0aa
f8605bfbef5f
04009efbff5b
06cfb60790ab
03d08d02b0ab
f7206a02808e
0abfb5024090
f6702bf7605a
f891170a0f10
036ecc09fedd
fc8f8403208e
0340a4fd2f66
f68069fd5f42
f6d057f24064
084fd000f0bf
fd7fb1fbaf6e
05a0b30440b3
06d0c00050c0
f740330afff2
093fed01608c
07cf8b047088
fac01df63058
f8201cf5f02b
04f0a3f6204c
f7b04bf3c044
fc5f8bfbcf88
fb9f95fb7f58
04208cfd9f72
09dfd90420c6
f7504e0a0fa1
fa5f4d02d091
f5303405d0a4
f6204507bfb4
063080faaf45
f4f04af4f02d
04e0a3f6302d
f8c066f6b054
079faa075fd7
028092097004
0380a2f82051
fb71110a7ed5
065ede09bebe
03f08ff6a021
05d092099fbb
04e09b03209c
f6f078f5a042
04208b032099
098fbef5e012
057099085ff1
f96f62fb2f78
fb0f61f62038
f6402d0570af
f5e05ef4f052
076fd0fc2f85
04b0aa02809e
095f97f7505e
09bfa6fbff63
083fa402009a
0610a80d0ff6
fa9f5c043097
f4f026f3d03d
06a091035099
fe5f4502e0b5
f73055fe9f3e
fccf540b4fcf
0690b40a2fd8
087fc3f7102d
facf7f0a8fd9
065fb20a1fc2
072fc004008a
04c083fbbf46
093fa1f5a036
fa312909ff01
065ed20a7ed4
fcef63fe5f60
f7e037f71046
fbcf5affcf4b
03e09302b095
0c4fa1f7401f
fa9f3c0090b2
03b0940260ad
094fb3f41044
fa3f5afe6f40
08ffcb0c9fe8
f89f61093fd6
fc4fa3f8300f
fa90490210b2
0470c4f7c03a
f8d029f25023
059095f3b051
0530b3fcdf68
f730390b8fbd
0400a3fe1f69
f6605908cfe8
f7bf64ff5f4a
095fcbf3f03f
02f068f81045
06207cf4b000
f7203804509d
098fb603d091
0500b2f76019
fa9f76fbcf76
04408b0bf008
0a3fd8f6002d
f8f1280c6ef1
059ed20acee5
fc0f7a0540b2
05f09e09bfb8
f7505103909e
07f0770a8fc5
fd0f9202107c
fc9f85f37044
08ffc7f6901f
fbafa4090fcc
013083f5803f
05d0a408dfc7
f76045fb8f49
faef8afa0f66
f4701cfb5f5f
f41051f66047
08dfbe0cefd3
0aefaaf5b015
0430ad033089
087fb2fc1f9e
062086f9602e
08efce05009c
f690430320ba
06407f029098
f580510defde
f4c072091fbe
0aafa7fcdf66
f8c05ef53055
f69053091fca
fbbfbff3c055
f90f62f6e019
f78043f8d041
fad12309bed8
050ec509dec3
f6003df4b03c
f8405ffc3f8c
f7c02afeef6c
0b1f94f4b052
f8df7f01d090
08ef9bf7f047
f6a062fe0f66
04f091043095
f8f052fdbf32
069fc5fd7f43
01c08bfbef50
f59024fa4f28
09ffdd064fd6
08ffb0f84027
f7f0310170b6
0480a1007097
f4505bfb0f5d
057088097fd1
08ffb6f5900e
f57038033082
03f0a30500a0
066080fa9f55
fc2f88000067
04d06ef54024
03c0a7f5404d
09cf990b4fe7
081fb60260b8
047062f57037
fa6f650a1fe9
fb9f9007ffcf
f9f1420c7ecc
041ed10a1ee5
fd5f6a09dffa
f7803a0300b4
f3c045f59027
f5607704e098
05f099f6d01e
0610a409efbc
fa0f78f4b018
0a1fc4fd5f99
0410ca0b0ff6
f7df6a0470b5
fbaf6cfbaf34
081fb90ddfdd
05507ff61023
f7103d0a9fe7
093fb90abfeb
045079f8901b
09bfcffc8f4e
f77029fd2f72
090faf04108e
fb3f6109cfb0
fc3f6e005f49
099f9c096faa
06709502e08b
f9df4206bfd5
0b1fdafd5f22
f850710b3fa5
f73056096fce
0240690c2fa4
fbbf8b0a0fe9
f80f4d04207a
f9616b096ee4
03deb5084eb9
f7e02a0abfda
06a0a9f72052
06609108aff4
09cfc607ff90
0490870130b3
f4d02ffdbf6d
0abf9c0410a7
055085fb4f61
f3406bf4b034
078081f43038
fb0f680a0fc1
fb4fb7043089
076fbd00b0bb
fb5f6d03909a
fa3f7b0350a3
0a1fa1095fdd
fd7f8601c090
093fbcf6d045
f72048f28023
03f08bf44025
03807eff8f4d
fa30520aafd2
fa3f61f6300d
04b07c0430a8
fd5f290c2ff4
093f9ff5c042
f25049fc7f52
05ff9f05a09d
078fd6fd0f58
02b0d2f5d05a
f4a1560a1ef4
046ec9080eaa
09aff0fd7f80
0540920340ab
fbef69fc2f5d
08bfcafdff60
f5002c01b088
071f8b03909e
f8b034f57029
079fc3f6e041
f5f039022079
098f870a4fc2
f53071ff3f89
046093030099
fc1f6e0b4fc9
fb8f640d1ff1
060fc2fc0f46
079fa1fbff57
faef6d0b9fdd
f6603af7803d
faaf600a0fe1
05006a08ffd6
f5c05302008d
086fab040095
f470590250ad
05809efe4f86
f9ef720b4fbc
f8406f01e09f
09ef9a0c1fdf
0a0fa00adf9d
06b0aafaaf5e
091fd908ffdc
f78114044ea8
0c7eff06fe8b
fbcf6b06ef97
fcdf7c081fd4
f63047fccf84
074fe0f7f035
0540b905207e
f99f71f58055
081fbd059f8a
07afe1083fdd
040081fbdf48
0acfe003307f
0290810a1fb0
ff5f8afc2f70
0340b2fc4f71
f4601b091f93
0a2fad03b08f
04809cfc2f43
f55037f5709a
0cafc7065fa7
02a086092fa7
feaf4c06ffae
fcaf5bf6d069
095fba05d051
0b1fcf04e0a9
0280a0fb6f95
f7602cfa9f95
097ff40baf9d
f59046083f99
07afd20410a6
099fbef74f92
f5f013f7708c
f3813b05ceb4
0ceec1075eb3
03c0a505e07d
fb3f5f0b5fcb
f3902d05708e
f54ff4f5f050
f64027f9a066
084fdd057083
f8a029047093
01f0980a9fb1
f6d03afc0f9e
fcbf5cf3f05d
f6e02b038064
006f72f93f5c
fcbf69f6b058
fd9f7f050087
fc1f76052089
0ae0030bffaa
fd9f5df5906b
fc5f5dfd5f7f
08cfbf04905a
ffcf7508ffd2
fa5f74049086
f73018f97f6c
0b2fc8084fb4
08ffd207ffc6
fcff3df75f93
f45ffdfdff5b
fc6f6507b082
075001ffa09c
fb6f6006df7b
fc4f6ff97f84
f7e13d01bec2
0d0f07057e9a
068080074f9c
f4a03df4e047
fadf6dfacf61
f7b050fabf65
fd2f5205307c
fd4f47f6c052
f5403cf67050
0acff3f66018
02f097f5b04d
04b08cfd9f52
f40023f61079
01307708ffd8
f5f013f8ff68
072fec0550a4
ffaf4bf7cf64
0aefce0550b8
f66015095fbf
fbaf7cf5e045
f51013089fc6
f6e02dfc1f43
fb4f66f58066
f77029fa3f71
fd3f8bfbff7d
01809bfb4f8f
feaf5d07109e
fb8f5afa3f43
fddf5cf42073
fc9f6d0a2fc2
093009fc2f9e
fdff68faaf77
f8813d050e8e
0caef807bec4
0430a0fb6f52
0570a3061090
0100b4075072
f44039042098
003081050088
02e0a7015076
081fc8f72f57
089fe103c052
f7904806f081
095fe3f6203b
fdff5c05c0a2
087ff70adfcc
fd4f6d0b4f57
00c0abf5e045
0580b2fbff79
f6a040f81f87
fe5f23f3a070
f5f038fd8f71
0bffe5f96f7c
00b0a7facf7a
02f0a1fbaf69
f3f01af6104d
fd8f27fb4f71
f7502d05b08d
f5301609efb4
01008bfc4f72
0290a7079fcf
f9100109bfa5
0480a6f9df80
0adffd0bbfbe
f7c163039ecd
0a7eb2083ebd
094fd90a9fa5
02f0c4fbff73
088fc008d072
fd1f4e0a7f8f
02c093fb5f74
0acfcaf89f61
05d0b4f4f045
00af6dfcff83
f5d048073fab
ff8f6904309b
f3d041f9a05a
008f9ff5b062
f7a036f90f6d
fdef7209bfba
0340b5f9cf6f
f5703809bfce
f81043f84fa1
f72015f60030
f43037092fbd
0390a107dfd8
f5001df69f66
fe5f6a09ef79
0a4fc806cf82
f5302706dfab
0bdfc2f66092
fcff3f05f0a8
fa3f40fd2f91
07dff5fa8f70
f57066f9ff99
fe1f5c07efaa
f73105055e94
0d7f2307eeab
0490aa0c4f9e
0450aafd1f67
092fc0f5b049
f3d01bfdaf52
05307df9df5d
fc1f4d053089
09ffb70baf98
01a0a6f6f059
03d0b0f32065
002f6e06ff9f
f74032f9c04a
f8f001f8f065
028098f78095
fdff450400a5
f5601b079fc7
fe1f540a1f81
f77042074f99
f58039fb3f96
f20043055072
0cefeff7d02a
096fd0f73070
fa8f8e094fa3
fd2f7209dfa8
0130bc0affd7
f4b022f99f8c
fd1f490a1fab
0600a4f7e053
084fd20cbfb8
fc4f5f093f6a
0420a5087fd8
f99137024eaa
0a3f0d046ec0
fbcf81f9604e
fb7f7cf74056
0270ad090fd1
0100c6fb0f89
fd6f4a073f93
0b0fc6f71061
f54042f7f051
fccf54f73065
fdaf6c060065
0abfbb0a6fb7
f52044f7b049
fb3f6308cf9a
fe3f9e06607e
09afbbfc2f60
087fec0980be
02b08a095fc1
0a5fc4086fba
f5001505008c
f4c0360abfb7
fe4f9303b08c
f740470a0f8f
0acfce0a2fc4
0470bdf94f7a
005f45facf56
038075f4d061
fd7f4803d091
fb9f3f069084
fea09e089fd6
fd6f87f8d04d
02708dfa305e
f5913605aeda
0a5ef906be82
f55023f8406c
0a9fc9fccf60
f67048067088
fc5f63fcdf59
f5f022f6e078
fdbf5cfa5f8b
0140b30340a0
0290ca0500a8
fd4f7ef8ff8c
0a4fe3f9004a
fd6f5df90f70
04c00b0110a7
fbff6e07bfc5
f55018f7a036
03b086088fa1
fd6f4a08df8f
091ffcf97f5f
0c8fe3f4504b
f7e03106e092
fb8f62f75024
01908805a094
f5e017fa2f78
f69039088fbe
f5e014fcbf7f
0a2fc1f7107a
fc3f49f96f38
f55034f8905f
fe6f6bf5f043
0b3fd3f46044
f67088f62043
f8a12207debf
07ceca077ed7
03b0d3fc7f61
07ffc8f6f04c
fb8f860570c2
fa8f58f9ef65
f6e04f0a1001
088fe6fbaf5f
f73041f61052
f5e050f77048
f8b05509efaa
029092f5e023
08cf8cf89058
fa4f8205c09d
0450a7027099
05ffa1fe5f55
fc0f780070a8
0a7faf09ffb0
f8407003709d
0460a3043080
facf5cf73030
03d074fa7f67
fb6f8c0b4fee
fd0f7b0860ad
fd6f86099fe0
f9904e04508d
f80070fbaf63
07efa6fa5f50
f88051f4e026
0a2fadfa3f71
f8901e0bffe2
fb3f630530a7
f8412208aedc
073ec3085eeb
091fb3f29023
0a0faaf3a02e
04209afe4f47
fb3f7cfacf6e
f59049fc9f80
fa1f54fbef4e
05d09b02209a
07cfc2f61043
0400a0f9000e
09cf9df5e045
03f099fdef36
f8c01205908f
0a4f9cf49029
faef75fe3f5c
061f8efd9f7f
04e087099fc9
09bfb90b6fd8
f6703df44000
f9df67097006
0a5f9d0b4faf
f3c05808dfc0
fc9f77f73052
f5e0620acfc3
f55050fd0f60
04b084f4b02e
fd9f4fff1f6b
06d09afdef2d
05e06f00b078
0230baf44013
fb1f5b0260c6
fab11f0b9ef9
078ecf098efd
fcff69f65ff1
f9ff62f9304c
093fa5fc1f4b
02d0a5fbdf4d
0cef8c0340a8
04f08a0a9fd6
fa5f610a1fd6
fa8f65093fc9
0abfbc012092
f6804f0aef9e
fb4f610520a0
faffaf04607b
fb8f7009cfef
f96f5e083fa0
fc7f65099fcf
f430700abfb4
0b2fc102d071
08efabff6f82
0720ab0510a2
f92f7ff47034
fb0f6f0480b6
f730410380b9
085f9bfa8f64
0670a5fdef66
f6205e0290aa
f76063f66042
09efb1089fb5
f80046068091
fb7f5a005f5e
f6c053f6402d
f9014c0a6ed4
037ec4075ec4
0affc8f57023
0420ac07ffa6
02d0ac0c6fd4
0cbfdffadf6e
f6b032f50024
09cfba094fd5
03d0c6f4d03d
0600a3fd5f79
074fbf0bafd0
089fb40420a8
0a2fadfbff6a
fe0f6f005090
fdcf5b0c4fcb
05107608ffac
fb5f5b0b1faa
fa1f8d0baff1
06009afc0f8b
f6c06dfb9f5f
063064f72039
0410c6046075
0b3fa50c5fd3
09efbe0b8fde
f79034f7b028
fa6f7c098fb6
01708d0300a2
fb2f7df3b04c
fb6f3f01908e
f95026f7403b
f61045fe1f5e
fc8f91fb1f51
f8e1270a8ed4
052eac09bed2
fedf3c0a2fba
0a7f98f69025
f7205ffc7f5b
f95fa0099fb5
05b0760570a5
f5f04602208e
03d09d033088
f8ef59f7b03f
03a0b9ffbf6f
fc0f5f034096
05c099033081
fa6fa003a0b9
03e08504c0b4
037076016080
fe9f63083fba
f70073fd3f65
062f9909efc9
074f9dfcaf8d
05c0b7f58027
08ffcdfcff91
0a7fcbfd5f39
f9703009bfa8
fbef5a0b4f8c
fb9f6103b0bf
f52043fedf57
f820860a0fc5
04005bf6a026
063fce0a2fc4
f49043f70029
fa0f450a6fb0
f6c13f0a3ed8
04ceb607def7
f6e01c0bafce
f98029fd4f4b
098f760330d0
08df8e025079
099fa907cff5
0b1fbf09dfa2
09bfc10affd5
f7b06bf6f01b
0690a5f7b033
fa9f81f51063
f6a04202d09d
f8a012f7901f
f6c02002d08e
fd7f17079fc6
fa6f64fd0f14
fb1f96f4d01e
05207f01b0ad
fc3f7df5b024
07bfe3fc0f6f
0530660190ad
f4902d05d088
f68060fb9f48
0a2fd0feff7f
03b09503e08a
f4606cfccf5e
f6a0560a0fce
0510a1fdef94
082fa8fd9f49
03a09ef7401e
f99f6000ff42
f99138099eff
071ec30a8ed1
f7303d0800b5
031083fcff4c
f8a02ef51041
fa3fb405c09b
fcff6e09bfe5
fc4f73fc5f45
fe3f6c04a0a7
f61052052081
05a0a5ff4f5e
063fa9044089
f6104cf4702d
fb004af5304a
f560610bafca
f9ef720110b8
f8af6df6803a
fdcf870b5fe1
08cf920affbd
f63046084fc3
f5e074fcef74
05106df5f067
f570500b5fd7
0540c4fdff5a
08cfb409bfbf
fa4079fb9f80
0a4fa1fb7f51
f84f70f4c037
fa6f71f8704d
f800510360ac
0360770affae
f9704d02e0b2
f9d11207ded2
070ebc08eea0
f61059f1c03e
0660910310ac
094fc0fb2f59
0520a4f5d048
f6f058fbff59
04709804406e
09afe8007f57
f8c06bfb9f66
03e07202c092
faef9409cfea
fbdf5f0dfffd
02e06b0c0fc5
0d1f8bf6f028
f3a064fbbf5c
091fbf0380c0
076fb9f79032
04b0cd0b0faf
04507201b06d
057096f6e02c
f95f6ef5904f
f48049f47014
f80f460affe5
fc3f64ff60a0
fcff4ff5f06c
0a3fd801709c
08bf9bfadf5b
f66053f9df59
f88086042081
091fd2026077
03806b09bfc2
fa5142091ee6
06bea70a7ecb
0acfc8fa5f8d
fabf7803a09b
029066f5405b
f52051f6f038
fd6f6b0090a3
fcff610490a2
f6d05d0a7fd5
f810410b9fd9
01f0a90aafce
06d08f05207a
fddf4afaff71
f7902dfb6f6b
05609602d0d1
07dfb20140bf
0280a4f63023
fa8f460abfb9
fadf700b5fc1
06d09c0a4fe0
fbdf93fd9f5c
076fa0f59056
f77071f3f031
fb6f95028085
0450a2f5a03f
0a6f8a04f0b5
faef5c07bfae
f71070087fb1
0b5fb10b8fa3
fbaf87f76038
08dfb5f4a02f
f70f76faaf69
fbb144086ee2
037eda09dec5
f92051071fce
0450a6086007
f94f57f92f5d
f95f660c7f9e
fb5f520c5ff9
f82f69f83023
0340b9fbcf77
fa7f550a7fd5
f76072fdaf40
0b5f8d0bffcd
084fb101d0b1
01a0870b2fa4
04a09f0a8007
f4d068f6301c
09cfbe02808b
03907bfc6fb3
fa7f73fccf48
04c0a202707d
f6f056fb8f4b
f4e070fabf67
04e08b0a5ff4
f4004ef6701b
f3b064fdbf4d
06007c03d0a0
fb5f7efb1f5f
fd0f82097fe4
074fca0a2fe2
03207305a09f
098fa8ffef60
fd4f8af64022
f84135080eb3
052ec105cecb
0a8fbffd2f67
faef66fc4f64
072f8d007f56
fb9f5f084fc6
f740230180ad
08bfb6099fd6
08cff00020c2
fcdf610c7fb3
0a1fe0f36031
f76066fcdf57
0a2f99f92039
010073fa0f53
02e0b6f5e00a
06208ef78028
0a1fc702407f
069077fa9f62
070fcdfe6f5e
091f9cfa6036
03b0b7fd2f89
0b7fa20b1fc1
04708c0c2fdb
05c0910270b2
04108cf6b026
f91f62f63062
f3c04d089fe4
07f09d0b2000
fb5f6f02509a
f9b0420b2fb2
09afbf0150a1
f6504f0b5fc6
f9c14d0a8edf
02de8e091eca
faef3009cfea
0a7fbcfc7f64
0340b8fd6f7d
f450560b0fd6
0a7fb103b0d2
fadf96f62054
043093f51045
0a4fb2fbaf5e
f76055072ff0
f660400530a0
0affb60520ab
faf01e0acfc7
fc0f64fdef5d
07dfae01a09a
0d0f95fd7f66
fe5f5004409d
0360a70a8fb4
f92f83083fcb
f9ff73f60061
f5006804a089
041087083fd3
09af96f6e03c
088fb60670ab
fd8faaff7f5b
047084fd1f58
0b8f9ef3e030
f82052feaf69
f970560280c8
fb8f33f3200d
08dfdbfddf85
f9d133092ee5
06dece091ef7
f9ff61ff9f7f
05308dfdff7b
0b4fd503a09d
093f990adfc9
03b09800d0ab
07c0a70230b9
05309ff67046
082fa302f0bf
06008c04609e
0620870500a5
08dfc50bafbe
fc0008063085
f73077f5303c
09dfb409efea
05dfc309afe1
0570860450a3
fc3f7a03d0a2
f9af70f8cf50
085fbcfb7f63
f8f05ef6e03c
04c0950ba004
fdcf64f31058
f8f046f69049
f5700b02e089
091f9ef82039
06407bfb1f76
0420910390ad
fa9054fdff7b
03c0ae0120d0
f5c0760a0fd8
fa1144081f00
044ec0082eac
fbbf65f52021
f5705af9102b
0440a104b0cd
fc4f6df7c066
fd4f80f6103c
06a08107e086
078fd00490a4
08bfa6f8904b
052080fff090
fa6f830100a0
0300b1f5501e
f9ff80f7c049
0d1fdd03c088
02b073024082
f9605ef51021
0a5faffd2f48
fc7f58f2e032
fc5f8cf83019
f7500b0a6fcb
08efbffaaf36
0490a4095fd4
0adfc503f0ad
042097f5f055
f980510a8fcc
0240ac09cfc9
05c080fb3f7c
fcbf6bf4d048
fb9036f82036
f7a04006bfc9
f6508809efb5
f73138091ee5
04aecb0b3edf
04d09b02d0a4
05609405709e
05b0b00a1fec
f65067fd3f73
f8a038075ff0
093f9c0a1fbd
08cf9d0d0f96
f5f05af94f6c
fa9f6ffd8f54
f6d049fd0f4c
04e09a0b4fed
094fd5fc9f55
fa7f5ef4900f
041095048097
f6c057f4601c
075f9704c0d9
06c080f57034
f3d03608bfbd
f95f6f025088
f6a052f7505c
06afc5fd3f7f
f8e03a06009f
f5d040093fc5
0b8fa4071092
03209dfe1f57
09dfe2f7305f
fdef7206208e
f82fa40bafd0
0b7fdf0090b3
092fcaf5a02c
fa612b07bed1
06ded4099ec3
08efac00c0cf
032090fe7f66
f36044f4d03b
fadf85086fa4
f6b03b00f08e
f8907b000083
0a6fc8f7b035
fa0f4b0190cc
f7d0700a0fc3
f8106d0280a2
fc9f62f3d023
02f080f8e04e
096fc5f3f038
fb0f6205709f
03e08e095fda
0300aa0bafbb
fcbf68fc3f3b
04a0a1fbbf47
039078f4d016
fa4f8afbef58
0460a602c087
f5d0620240b2
09afb500f06b
f5a04b0b2fb4
095fa70a3009
f6905309ffcd
fd0f77091fe0
01b063f96f6e
0befdc01709e
029083fd9f5c
f6713b09eeef
03aec4098eed
0bcf9d04b0ab
0bbfc7febf48
f5c04b02a0a7
f83f6005706e
0220af092fb7
0a5fa3f5d05b
fbef5ff6904b
f6a056f7602b
0cafc602609d
0a4fdc04f086
0470a2f7c02b
f8605103f0b0
f5a059fe5f3f
f5b03cfe5f4f
0abfc2f63022
0640affe4f57
f57022fdcf4a
f5804708cfb6
f5e01ff7804c
07afaafcdf6a
fcbf6cfe7f65
f8e05808ffc2
fd0f690aefec
f9dfaff7c039
f9df79fa3f45
fa5f5af6703a
085096fdff59
fd7f9604c0c2
0bcfd50160d1
093faefc3f66
f8716709aede
079eba0a4ea9
fbbf5c03508c
064fb602e07c
fa6f5f09cfdd
fb5f77fc9f57
fb9f7202f08a
0d4fc5f70027
0a3f97f6f050
f590460300c6
02a093046094
f8f062f36014
09afdff78030
069fb2f5e026
f5106d04407f
0b5fc1fd7f5e
060083fd7f44
f8d070fdcf85
0bbfb8f5c01c
0250a0f8d03f
0400b2fc7f77
07007ff93f7c
f5804f08dfa6
090fc1fb7f3c
f81037f7b00e
fa4f4df5d031
03f0a90440a2
f9cf8408dfbb
04d07dfb2f5b
f8d037f6b036
