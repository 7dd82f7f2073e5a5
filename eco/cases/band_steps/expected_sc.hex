0a8ffdf58004
0a8ffa0090a6
f0df1b0f60e3
0f50e40f50e3
f560070a7ffb
0a6ff80060a7
0090a8f59007
0080a4ffbf5a
ffbf59ffbf59
0060a90a8ff9
f5800af56009
0020a60a7ff8
0a6ffaf58004
f570060050a8
0060a8f5a005
f840040050a8
0060a60060a7
0a7ffb0a8ff9
0a8ffbff6f57
0a3ffaffbf54
0080a50030a6
0010a8ffcf59
0a7ffa0080a7
f580070a7ffe
0a5ffc0070a9
0050a6f56008
f5a007f58007
f57006ff9f58
f55006ffbf5b
ffcf59f5b007
f5b007f5b009
07effcffcf5a
00e0a80100a7
f5b013ff0f5b
efef2b1030d8
1020d61010d7
0a6ff4feff59
00e0a9f59010
feff5b0a4ff3
0a8ff20a6ff1
f5a0100a7ff1
0140a900f0a6
ff0f580a6ff0
0a9ff100f0a7
ff1f5aff1f5d
0110aaff4f58
feff5a0a8ff3
07fff400c0a7
00e0a70a9ff0
ff3f5a00e0a9
0110a80a5ff0
f5a00eff0f5a
00f0a60100a7
f5b010f5c00f
0a6ff5f57010
0110a90a4ff2
f5a00e00d0a6
0a9ff3ff1f5a
ff4f58feef5a
f5a0100a6ff0
00e0a70aaff2
0110a80a8ff6
f5901100e0a8
07dff5ff2f5a
f5b01af5d018
f5d01bf5b019
ef2f3810c0c8
10d0c410b0c8
0180a30190a7
01b0a5fe7f5e
fe6f5a0190a6
fe9f5af5b01b
f5b01a0a5fe8
0a8fe90a8fe9
feaf5a0180a3
fe7f5bf58017
0a7fe50a6fe5
0a6fe901a0a6
fe6f5bf59018
07cff30170a6
0a8fe70a5fe9
f5d01afe9f5b
0180a60180a5
fe5f58fe4f5a
f5a01801a0a6
0a7fe60170aa
f5b0180a3fe6
fe8f5bfe8f5d
01c0a8f59019
0190a6fe6f5b
0160a6fe7f5a
f5a01afe8f5d
0180a7f5c01c
0180a70a5fe7
febf5efe5f59
00f07cf5a018
0200a6f58023
f5a01efdff5c
eeaf461150ba
11a0b91180ba
fdcf5e0230a4
f610210250a4
0230a3f5b021
0a4fdc0a4fde
f5e021f5d022
0a5fe0fe0f5f
f5c022fdbf5c
0220a5fe0f5e
0a4fe00a6fdd
0a6fe00a3fe0
fe0f59f5d020
fe4f860a3fdf
f5d024f59025
fe3f5bfdef5d
0a5fdd01f0a4
0a3fe30200a5
f5e0240a6fdd
0a7fde0a6fde
0210a2fdff5b
0a3fdffdef5d
0a4fdef60024
f5b023f5f025
f5f025f5b01f
0210a30210a7
0200a60a5fe0
fdff5ffdff60
0a1fdffdff5b
078fe8f5a022
0290a40a1fd7
fd6f600a3fd6
ee2f581220a8
1240aa1240aa
02b0a00a0fd8
0a4fd6fd6f61
02f0a302f0a2
0290a30a2fd7
f60028f6002e
fd7f5f09ffd5
fd4f61f5d029
fd6f5ef60029
02a0a102a0a5
f5e02df5e02d
0a1fd4fd7f60
07afe20a2fd6
0290a1fd3f60
0a3fd70a4fd9
0a2fd80290a3
02b0a0fd6f5d
0a2fd402a0a2
fd5f610a3fd9
0a2fd30a1fd2
fd6f5c02d0a3
fd8f600a5fd8
f6102bf5d02c
f6002dfd7f5d
0a3fd60a5fd3
fd4f5cf6102a
f6302bf6102e
fd8f5efd7f60
fe0f880a2fd9
fcff600330a2
0320a0f5e032
ed9f6412b09a
12809b12c09d
fcef600a0fd1
fcef5f0330a1
09ffcd03409f
f5f032f61031
0330a403109e
fcdf5ffcff5f
03009f02f09e
0320a10330a0
f60035f5f032
09ffcef60037
fcdf62fcdf60
fdbf8803109c
fd0f650320a2
03409ef63030
0a1fce09ffcf
f610350a0fcf
fcdf6309ffd1
0a3fce09dfce
f60033fcaf5f
03209f03409f
03309ffcff5f
03209ffd0f63
f60033f60031
f5e03103209d
03009ff62033
fcff6303509f
fd0f63f5e033
fdcf8cfcef5e
09dfc909dfc7
fc7f62fc7f64
ed2f73131090
13208c12f08f
f6403a09cfc5
f6303a09efc6
0390a1fc8f64
fc9f6403809f
09ffc609ffc8
03909d03b09d
fc5f6209dfc9
09efc9f65039
03909ff60039
0a1fc609dfcb
09dfc809ffc9
f8b02efc8f62
fc7f6503809f
f6303d03b09e
09dfcaf63038
09ffc503709f
09dfc9fc6f64
f65039fc8f66
03b09df64039
09dfc8fc7f63
fc7f6303909d
f6203b09cfc9
fc5f64fc8f64
fc8f6409efc9
09efc6fc8f64
fc9f6303b09d
fc6f6409cfc7
079fd50a2fc9
fc1f67fc2f67
fc1f6709dfc0
ecdf7e135082
136080132080
fc1f68fc3f65
04109bf6603d
09bfc1fc0f66
fc4f64f6503f
f6804003e09a
f6803e04009c
09dfc2f66041
03f09dfc2f66
f6304004109d
f6603efc3f66
fc1f66040098
075fd2fc3f65
fc2f6804109f
f6704109afc4
09bfc2fbef63
fc0f67099fbe
09cfc4fc3f66
03f09a09dfc3
fc0f6604209c
09ffc3f6503d
099fc1fc0f62
09dfc3f6603e
09afc009cfc1
f6803c09bfc2
03e09b03e09b
f6703f03f09d
03e09dfc0f64
fd0f8f09dfc1
f69046098fbc
098fbdfbcf66
ec6f8c138077
13907613a076
fbdf66fbef68
04609afbef67
fbbf6a045098
fb9f6afbdf68
098fbbf69046
04509a098fbb
09afbdf69047
f68045fbaf66
f6604509bfbd
098fbc04609b
fbcf66fbcf66
034072046098
04609a045096
f69047099fbe
fbdf67fbaf6a
fb8f6709bfb8
09afbd09cfbd
f6a04504609d
f67048f68043
fbdf6bf6a044
fbbf67f6a045
042099f68044
fbbf6904509b
099fbbf69043
099fbc046098
f68044044099
f6a04509afba
034072047098
f6a04d047099
f6804b048094
ec4f9313b06e
13c06d13b06e
f69049f6b048
04d098f6804a
fb6f6b046096
fb7f6a098fb8
f6b04a04a097
f6e04b095fb6
f69049049097
04809804a094
048099fb8f6d
04a096fb8f6a
f6904a047097
071fcaf6c048
04809a04a096
f68049fb8f69
04a099fb7f6b
096fb8fb6f6b
098fb9098fb8
097fb5096fb5
f6a04df6a049
099fb9f6904b
097fb7096fb9
f6b04a095fb7
fb5f6a096fb7
f6a049047096
04909704b098
098fb604b098
099fb9095fb3
fc7f90099fba
f6d04e094fb2
f6b04ffb1f6c
ec1f9d141065
142064140064
fb3f6b094fb1
f6d04d093fb4
f6b04d04e095
04e095f6c04e
fb3f6e04e093
f6d04d096fb4
04e096050095
04f094f6e04c
093fb4fb3f6c
f6d050f6d04e
fb3f6b04f094
f9203afb7f6c
fb3f6efb1f6f
fb5f6bfb4f6d
093fb4f6a04e
04e097faef6c
04e094fb2f6c
094fb2fb6f6c
095fb3fb3f6b
04c095f6e04b
fb4f6cfb2f6b
f6c04f04d095
fb2f6bfb3f6c
04e096f6b04b
092fb404e094
096fb4f6c04c
094fb3fb3f6b
03a06f050094
095fb2094fae
052093052094
ebffa514205d
14405e14205d
053097f70050
052091051092
f6d052092fb0
092fb1092fb0
053095052094
052092f6d051
050095faff70
f6c051053092
092fb1093fae
fb1f6d092fb0
050093f6e052
06ffc4050094
f6e056052093
fb1f70094fae
094faef6e052
f6f051053093
050092096fb0
faff6efadf6e
053094f6f054
f6c050092fb0
faff70055093
091fb0f6e052
f6d052053094
053091053093
fadf6f091faf
f6f054f6d052
faef70092fae
f9203e054094
091fadf70055
08ffa9fabf70
ebdfad144057
142053146056
05609205408f
fabf70056090
055092056091
f70057f6f054
f73056f71055
f72056093fac
fadf72fabf70
08efaff70053
fabf6f090fac
091fab056094
fabf7108ffac
06bfc3056091
f70054f6f054
090fabfacf70
08ffabf70055
faaf7005408f
f6d054f71054
f6d055fadf71
fabf6ef71056
f6e055facf71
fabf70054093
055094054091
054090f71056
092fadf6e054
090fabfadf6d
faef71058092
090fab05508f
fc1f95055090
05808f05808e
08ffa905a091
ebefb314604e
14905114404f
090fa7059091
f71057091fa8
08efaa05808f
f7005a08ffa8
f72058fa8f73
f72055fa7f71
08efa8f71057
08efabfabf72
faaf7208efab
08ffa805808e
f73059f71058
04106cfaaf70
08ffa9fa9f70
f73058f72056
05808f05808f
fabf7208dfa8
08ffaafa8f72
fa9f73f71058
08cfaaf71056
fabf72fabf73
f7205905808f
fa7f74091faa
f7005afabf71
08efabfabf72
fa7f73057090
f7205a08ffa8
f7305905908c
fbef96f7305a
f7605bfa6f73
fa8f7308efa7
eb8fb8147048
14704a147049
05c08ff7405a
08efa5f73059
08dfa6fa7f74
08ffa805b08e
f7105b05908b
05a08d05a08f
fa5f74fa7f75
05908cf7205c
05b08d08cfa5
fa7f74f7305b
05b08ff7305c
04306cf76058
08efa905d08c
08ffa808efa7
f7405afa7f74
08dfa908dfa6
08ffaaf72058
08efa605a08d
fa7f73fa6f74
fa6f75fa5f72
08efa805d08d
f7305c05a08d
f7305b05b08d
fa7f73fa9f75
08dfa905a08e
05a08ef73059
fa6f7305a08e
fbdf97090fa5
f7605f05d08a
05d08afa4f77
eb8fbf146046
14704214a042
f7605d05c08c
05d08cfa4f76
05a08a08cfa6
05c08c05c08a
f7405d08cfa6
fa3f74f7405e
05f08e08bfa7
08cfa705b08b
05c08bfa4f74
f7505b08afa5
05c08bf7405c
fb8f98f7505e
08cfa6fa6f74
089fa405d08c
fa4f7608bfa5
08bfa305c08c
05d08d08dfa2
f7605cf7505c
05e08d08bfa7
08bfa4f7305d
f7305efa4f76
fa5f75f7705e
08bfa2fa3f74
fa3f77fa5f75
08efa506008c
05e08908bfa3
05c08bf7305b
f9a045f7605e
f78060fa1f76
fa2f75f7605e
eb6fc314a040
14b03e14803c
fa1f7706008a
fa3f7506008a
f7606006108d
f9ff7506008a
f77060fa1f76
05e08c08afa0
05d08afa3f77
05f08905e08b
05c08905c08a
05f08808afa2
05f089fa1f75
04806708cf9f
fa0f7805f088
fa3f77f7705e
fa2f78fa3f77
f78060f7705f
08cfa1f7505e
fa1f76fa2f75
08afa308cfa3
08dfa4f7505e
089fa308bfa1
f7705ff77061
f75061fa2f77
fa3f7405f08b
08afa1f7605f
05f08c05f08e
089fa2fa2f75
f9904806208b
08afa0f9ff77
08af9f05f088
eb5fc914b038
14903b14c039
fa2f7a087fa2
061089fa1f78
062089f7605f
f9ff79089f9d
f7706305e08a
06008bf79060
f78061061088
06008af7705f
f78062061087
f78060f77061
060088062088
fb7f9908bfa1
f78065f77060
08af9efa1f79
06008c062089
08afa0f77062
fa1f7a06308a
fa1f76089fa0
fa2f7afa1f79
05e08905f086
06008705f08b
f9ff75f9ff78
062087fa3f78
089fa008cf9f
f78061f79060
fa0f76061089
f9ff77fa0f77
f9704608bf9f
089f9ef78064
085f9ef79063
eb6fcb14d035
14c03614c033
088f9cf9bf79
f9ef76f9ff79
f77064064088
06408a088f9f
08afa1f9ef79
063087087f9f
f9ef7b089f9f
086f9d064088
063088f78062
064087f78062
063089f7a063
fb6f9afa0f77
088f9ef9ef7a
f9ff7bf79063
f9ff7afa0f79
063088064087
063089f7c064
064089063088
f7a062087f9c
f9ff7cf9df77
f9ff7af7a064
088f9ef7c063
062088f9df77
088fa1fa1f78
f78063f7a065
089f9f061087
061088086f9b
04a066065089
087f9ef9df79
f7a063f79063
eb3fd114f031
14c03314e02f
f7c064089f9b
f7c062087f9d
086f9d086f9d
f9df7c065086
f9ff79062088
089f9c088f9d
f9cf7b064087
064088f9ef7a
f79066067088
f7b064063086
f7a064f9ef7c
04b065089f9d
066087065085
086f9d064084
066088065087
f78063065086
f7a066f9cf79
f9cf7af79066
f9df7bf77066
064085f9df79
063085f7b061
063087065085
f78063066085
087f9df9df7b
064086064088
086f9f086f9d
f7a066084f9b
061fb5f7c065
f7c066f7a067
064086f9bf7a
eb4fd114d02e
14b02f14a02e
086f9b066085
067086067086
f9af7bf7c064
065086086f9a
066086f7b067
f7a06506508a
086f9e085f9d
084f9b067084
f7b064f7c067
f9bf7b084f9a
065089f7c067
067fb3f9df7a
f7c068086f9a
064085f78065
f9bf7c069086
f9cf7d086f9b
067086066087
f9df7c068085
064084f7c065
f9bf7a088f9c
f7a065086f9b
085f9c085f9c
085f9bf9cf7a
067086066085
086f9df7c064
086f9d085f99
062087f9df7a
f9c04cf7b065
f9cf7df7a067
f7c069f7c067
eb4fd314c02a
14e02e14d02c
067086086f9c
f7e064f9cf7b
f7b067f7c069
085f99067086
f7c067085f9b
067083f7b068
083f9b067086
066086f9bf7c
084f98f99f7c
f9cf7df7c066
f99f7df7d067
f9b04cf9bf7c
f9af80084f98
065084f7d066
063082067084
f97f7c083f9a
083f9bf9cf7c
068085085f9c
f7d065065082
084f98083f9a
f7b067f9af7b
f7a068086f99
065083083f9b
067086067084
f9cf7e065087
f7c068087f99
f97f7e086f9a
065fb2f7f065
f9bf7e068084
067083f99f7c
eb2fda14d027
14b02614c027
083f97068084
068083069086
f96f7ff99f7e
f97f7bf7e068
f7b06c067084
f98f7cf9af7a
f7b067f9af7c
f7d067f7e066
069085f97f7d
086f9af7a066
f9bf7e068081
04f062f7c067
f99f7ef7b068
f7e068f7e066
066086f99f7d
f7e068f99f7b
069085f98f7b
f98f7ef9af7b
f7d066083f97
f99f7c068084
083f97f97f7b
083f98083f98
f7e069f9bf7a
069084f9af7d
069086f9bf7d
069085f9cf7d
082f9af99f7e
fb1f9d06b084
f7f06a083f98
f98f7e084f96
eb4fdf14b024
14d02514e026
069080f96f7c
085f9bf99f7c
084f98f7c068
f7f069f99f7d
081f99f7e069
081f98f7b069
084f99066084
06b083068081
069084f7c06a
f97f7df99f7a
f97f7f084f99
fb5f9f083f98
083f99084f99
f7f069069084
f7d069f9af7d
069083085f98
083f9806c082
084f98086f99
f96f7df94f7d
f7d067f7f069
06a084f98f7c
f7b069083f97
084f99f98f7e
f99f7d084f97
f7e06af97f7d
085f99f7e06a
f97f7cf7c069
fb1fa0f98f7f
f80069f96f7f
f7d06af7d06a
eb1fdf14d023
14f02214d026
f96f7ff7e069
f96f7c082f96
069084080f98
06b083f8106c
084f98f97f80
068080f7e067
081f97068082
082f97f99f7e
f97f7ef7e069
f97f7d06a082
f7d069083f95
05006206a082
f95f80084f97
f97f7e06a083
081f97f95f7f
f7e06806c082
085f99f7e06a
081f95f96f7e
069082f7e06c
06a08106a084
069083f7f06a
085f99082f99
081f97084f98
084f9806b081
081f97f96f7d
f95f7ff97f80
f7e069f81068
f9d05006c081
f7f06b069081
06c081f8006b
eb2fde14d022
14d02214f023
f94f82f96f7f
f96f80f97f7e
f8006bf7e06a
06a083f7f06b
f7f06bf97f7e
f95f7ef96f7e
f97f7ef97f7e
069081f97f7f
06b08406b081
080f97081f95
f7e06df98f81
fa104f06d083
06b084f8206a
069081081f94
f8006e06d082
f7f06af95f7f
f7f069082f97
080f98f80069
f94f7f069080
06c07f06b084
06a083f97f80
f97f7f080f96
084f99082f96
f95f80f82068
081f9706c081
06c08206c081
f7e06a082f98
fb3fa0f97f7e
080f9706d080
f95f7e06c081
eb3fe314e01d
14a01d14c01e
06c08206b07f
06f081f8206c
084f94083f94
07ff94f8106b
082f9706d083
06d080083f97
f7e06df94f80
f7f06af94f80
f95f80f95f82
06b083f95f7f
081f97f81069
054063f8006d
f97f81080f95
06b081081f92
06c081f8106c
06e081f7d06c
083f95f8006b
f7f06b083f96
f7f06cf97f80
06c080f8006a
081f96f98f80
f8106d06b080
f94f7e06d081
f7e06b06d080
081f9607ef95
f7e06b083f92
f94f8206d082
061fb0f97f7d
082f98081f96
f95f82081f95
eb4fe214e01c
14c01e14e01c
081f95080f95
f95f80f95f81
f94f8007ef95
06b081f94f7f
f95f8007ef94
082f9406c083
06e07e080f94
f7e06d082f95
06d081f95f82
06b081f96f81
f93f82f96f82
fb0f9ff8006a
f94f82f7e06d
f97f81f8006d
080f95f97f81
f8006bf8206e
06b08207ef95
07ef9506d080
06c080f95f81
f7e06d06d080
06e08106c07f
f8006ef94f7e
06d081f8006c
f8106ef8006d
f94f80f93f7f
f96f80f81069
f94f80082f94
060fb0084f96
f96f82082f94
080f9206e080
eb4fe514e01c
14f01a14e01c
06a080f8006c
07ff9406d082
f94f81081f96
f8006cf93f81
07ff9606d07f
080f97f8106d
07df9506f080
06c081f8506b
f93f82f7f06c
f94f82f7e06c
f93f8006e080
fa105207ff95
082f95081f93
f8206bf8006c
f8006e06d080
f94f8206e07f
f93f81f92f81
06e07f07cf92
06c07f081f92
f8206cf95f81
f8206cf8206a
f95f80f8106c
f8106e081f95
07ff94f8206c
06d08306d081
f8106bf8106b
080f93f8106d
05105f081f92
f8406f081f93
07ff9306f07e
eb3fe714f019
14e01914e019
f93f83f8106c
07ef9306d07d
080f93f95f82
06d07ef8206d
082f9506c082
f8106b06e081
06c08206d07e
081f9306f080
f91f80f92f81
f92f8107ff92
06b081f7f06e
fadfa4f96f82
f8206ff8106f
080f93f94f80
f8006c06d081
06f07ff96f82
f8206ff93f81
06d07ef93f81
f8306f06e07d
07ff9306d07e
f81070f8206f
f93f81f94f82
06d081f95f82
f8206e06d07e
f8106df96f80
f94f80f8306d
07ff9606d07e
05205e06e080
07008206d07e
f8106e06d07d
eb1fe814e017
14e01814f019
f93f8206d07d
f8306f080f93
f8006d07ef92
07ff8ff92f81
06e07e080f92
f92f82f94f84
f8106c083f93
f8006ef8106e
f92f83f80070
f94f8406d07c
f93f81082f91
fa005307007e
f8306ff8206e
07ef92f95f83
f8007206f080
f8406f06e07e
f8206f07007f
07ff9307107f
07cf9407ef92
f8406b07ef91
f8206ef8206b
07ff9306e07f
06e080070080
080f90f96f82
06e07e07ef92
06c07e07ef94
07df9407df92
fa0053f96f7f
f86070f94f83
f92f8206f07e
eb4feb14f017
14c01714e014
06f08106f080
f8007107df91
06e07e07ff96
07ef9106e07c
f8306ff92f83
f91f82f8306d
f8206ff8206e
f8106f080f91
07df93f7f06e
06f07ef8406e
f91f83f91f82
05505ff8806d
07cf9507cf94
07107e070082
07df94081f93
06f07e07207e
f8207006f07f
f93f82f8406b
06d07ff91f82
f8006e06f07e
07ef95f8206e
07ef9106d07d
07ef9207df93
f91f8207007d
f94f8206e07d
f92f82f91f84
080f9307ff94
05405df83070
f94f8307ff90
f91f81f8206e
eb1fed14d017
14e01514e015
07df9307007e
07df8ff94f82
07107f07007f
06f07e07df93
080f92f8106f
f8406ff8ff82
07df9307007e
07ef9207ff8f
f8306e06f07f
070081f8506d
f8406e07df90
fa5053f8506e
071080f92f81
07ff8f07cf92
07ff8ff86070
07ff93f84070
07ef92f91f83
06e07d06f07c
f8306ff8206f
06e07cf90f83
07ef9107ef91
06d07d07df91
06f07cf82070
f91f83f8106e
080f9407cf90
06f07ff8106f
f91f8407ff90
05405d07007b
07ff94f8ff81
f8407107df8f
eb2fed14f013
14e014150013
07cf8f06f07f
f82070f92f83
f90f83f8406d
f92f8407007c
07107d06e07d
07007ff92f82
07ff9207ff8f
06f07df92f85
070080f94f83
f8ff8307007f
07ff9507df8f
05605ff92f81
f91f84f82070
f92f82f8406f
f85071f8406e
f8306f07ef92
f93f8207ef90
06d07f07df92
07df90f92f83
06f07d07007e
07007cf8306f
f90f83f91f84
f92f85f92f84
080f90f93f84
07cf92f91f83
f8306ef90f83
07ff9107cf91
05ffad06f07e
f8707107007d
f84070f8406f
eb1ff014f012
14f016151012
07107bf91f83
07ef91f90f83
07df9007ef91
f84070f91f85
f8307207007d
f84071f85070
f8107206f07e
07cf9007207e
07107cf85070
07107d07307d
07df9007ff8f
fabfa407ef8e
f84071f93f87
07007b07cf92
07cf9307ef8f
07df91f8306f
f93f84f92f83
07df9007af91
f83071f90f84
f8507307ef90
f90f86f92f81
f8306e07cf90
07cf9307107d
f92f84f92f85
06e07e07df92
07ef9207007d
f91f81080f91
05205d07ef90
081f9107107c
f85072f84070
eb3ff114e013
14c01114e010
07107cf83073
f8306f07cf91
06e07ef84072
f90f84f8ef82
06e07f07007b
07cf9106e07b
06f07c07df92
07ef91f92f83
06e07e07bf90
07bf91f93f84
f90f85f91f83
fa205307cf8e
f8607307cf92
07df9007007e
f8ff82f92f85
07207b07107c
f91f84f91f85
07cf9007bf92
f90f84f8ff84
f8706ef8506f
f8ff83f8ef84
07df8ef86071
f8ff84080f91
07007cf87071
f85071f84071
07cf8ef8206f
f90f8406f07c
05cfac07ef93
07ef8f06f07c
06c07cf91f87
eb1ff014e012
15001014e013
07df8ff90f82
f8ff8407207d
f90f84f90f84
06f07cf91f84
07af9107007c
07bf90f84070
07bf9007007d
07cf90f8ff83
07bf92f8ff85
07bf91f8406f
f90f8507cf8e
fa4055f8506f
f92f8707df92
071079f86072
f8507207ef90
07107cf8706f
f8407107107b
07007df90f84
07107b06f07d
f8ef8407cf8e
f90f85f86072
f83070f84072
06e07df8ff84
07df9007207b
f90f85f83072
07af90f8ff87
f92f8507307a
05505d07ef90
f91f86f83071
f8307107207f
eb3ff3150010
15001114f010
07007cf85072
f92f8707cf8e
f85072f85071
f8307007cf90
f85071f84071
f8307207107b
f83074f85072
07bf8f07107b
07bf9007107c
f91f85f83071
f90f8607bf8f
fa5052f84071
071080079f8f
07207cf91f84
f90f8507bf90
f8ff85f90f84
f8307307007b
f8ef87f90f82
07bf91f90f88
f8507107407c
f91f8507cf90
06f07ef90f85
07bf9007df91
07cf8f07307f
07407df82071
f82070f86072
07cf9106f07b
fa505407507b
f8507207307a
f8df83f8306f
eb2ff214e00b
14f00e14e00e
07bf8ff8ef86
f8ef8707bf90
07bf91f8ff83
f8ff84f91f86
f90f87f90f84
07207df85073
f8607307ef91
06f07a07df8e
f8507107bf8f
07af9007207a
07307bf85071
05605ef88070
f86071f8df86
f83072f90f85
07007d07307b
07bf90f8ff87
06f07807cf8e
07007a07af8f
07bf92f86073
07207b07bf8e
07107e07af8f
06f07b07207c
f8ff84f92f84
07bf8ff8ff82
f8ef8607107d
07bf8f07af8e
f8ff8707cf90
05cfacf91f83
f8ff8900cf5a
09a04403909f
eb703810a0cd
118f4a14704f
07e06ff5a005
032f61048097
0900540a2fd9
0a7014f9ef7a
076f8a0aa003
fc409cfbff66
fa608d01f0a6
01df5c06008b
066f7d0a6ff3
f5dfd2095fb2
09704b03009f
008f81f8006a
079f8c006f57
03ef66f63039
060f760190a7
0a402105b08c
06df82f5a009
0a102ffb8f6e
09304ef5f02a
f59ff0f99f7a
073f880010a7
f64fc9045099
0900560a4fdf
fe90a6fa0f78
065f7dfeef5a
fda0a5faff6e
f69fb9fcdf5f
f81ffdf8506f
07407e00cf59
044f65f63039
eb603610c0c8
11cf4a142050
070f830060a7
033f62fb9f68
091053f60027
0a7014f7d065
075f8af5affe
09a03df68040
f73fa70a7fe3
01cf5bfa4f77
066f7f0a6ff4
f5efd5093fb1
fb5096fd2f60
00af8506e080
077f8ff59ff6
03ef6703f09d
fa208bfe3f5a
0a201e091fa5
06bf830a7ff6
032f60f6b04c
f6cfb402a0a2
00df59083f9b
07c072ffef5b
f62fcafb9f66
fa90900a5fdb
fe90a6f7a060
0860650a8fef
0a1028053090
fba099f63034
07d002f8606f
07df90010f5b
f66fbef63039
eb603a10a0c8
116f4c146050
f9207ef5a007
fce0a0f67048
fad0940280a2
f59ff0065087
075f88ffd0a7
03cf64fc1f66
f72fa6f5d01f
fe50a6fa4f77
f9a0850a7ff0
f60fd6051093
04bf6c0a0fcf
ff807d081f92
07af8c0a7007
09b041fc2f64
08d05ff5b01e
01ef5bfa9f73
f970820a8ff6
f5ffd1f6b04e
fb209402c0a1
0a700ff80069
f86f91ffef5b
0a003804409a
056f700240a5
0a8018f9df7a
f79f9df5a012
f5bfd9f6e054
f6afbb03509f
ffe079f88070
f850760a900c
041f67fc7f63
eb403b10b0cb
119f4a14704d
06ef82ffaf5a
09d03604b096
052f6df60027
0a6011f7e065
07a076ffe0a6
fc509ffbff67
059f73fe2f5d
fe80a408cfa1
f990840a8fef
028f61f6d052
047f6c0320a0
f82ffa06e07f
07607b008f57
03ff6609dfc4
f74fa40a7fe7
01df5b08efa6
06df80f5800b
fd30a3f6804c
f6dfb3f6002f
0a700ff7f06a
f85f900010a9
f64fc9fbbf67
f71facf5c024
0a4016fa0f77
0860630130a6
027f5e092fab
097046fcef63
004f83f91f84
07af90ff50a9
f67fbf03a09e
eb603b10b0c7
118f4914604c
06ff830070a8
09f035fb6f69
052f6d0a1fd8
f5afef087f9a
078076002f57
fc509c04209a
f73fa80200a4
0a601a08afa3
08306af58013
0a202b04f094
04bf6c0310a1
ff907c06e080
07607a0a8006
fc309b09bfc3
f74fa30a6fe4
01ff5cf7605c
f80f97ff8f55
02ef60f6c04c
fb1096f6102c
0a500cf7f066
f8f07c0020a8
fc80a0f68045
faa092f5e026
017f5a089f9e
f7af9f0150a5
fdc0a2faaf71
047f6709ffcc
f83ffdf8406f
07507e00cf5a
043f64f6303b
eb503a1100c7
117f4814804d
06ef85f58006
033f60098fb8
093051f5f028
f59fed086f99
f88f8f0a8001
09d03df65043
057f720210a2
019f5905f08b
f97082f5c010
029f60f6d051
f6afb60310a0
f85ff907ff94
f8b077ffb0a7
fc309c09dfc4
f74fa7f5a01c
f5cfe308bfa3
f9508200e0a8
0a303204d095
092050fd3f5e
00af5706a080
f9107ff5a001
f61fccf65045
0900560a5fdd
fed0a6f7c063
064f79febf5a
026f5c091fad
096046f61036
07f005f87070
f8ef89f5aff6
fc209b09dfc7
eb503c10d0c5
116f4714904d
f7ff93ff7f59
034f60fb8f6c
053f6e0a0fd8
f5aff0f7e069
073f88002f5a
09e03b09afc0
08d05b0210a4
0a501af7a060
f7cf9a0a8fef
f5efd7095faf
0960490330a0
f81ff9070080
076079ffc0a7
03cf6409efc2
f72fa401c0a6
fe60a4fa8f72
f99084f5a00b
fd20a2093fb3
fb5094f6102f
f5bff4084f96
f83f91f57005
037f62fb9f6a
fab0900a3fda
015f5b063085
f9c089f58014
0a3027f70055
fbd09b03709e
003f81f86071
f8ff89f57ff8
fbe09bfc5f63
eb703c10e0c8
116f4514804c
f9407d0a7ffa
f61fcff6804a
fb109202c0a1
ff10a6086f99
074f880a6002
038f6304209b
057f740210a6
f5bfea089fa0
f9b085f56011
f5bfd7051092
09604a0a0fcf
f86ffbf97f81
076f8affa0a7
03df6809cfc2
05df74f5b01d
fe50a808cfa4
f7ff97f5c00b
f60fd4f6c04f
04cf6ef5f02e
f5aff6f8006b
07c072ffdf5a
fcb09ffbbf68
fad092f5d026
0a5015063089
fa00860150a8
0a2027092fac
fba099fcaf62
f83ffef94f86
07707bff80a8
09b041fc4f64
eb603f10f0c6
114f4614704b
f940800080a5
fcf0a1098fb5
fb2092fd8f5e
fef0a7069085
f8d07b0000a6
fc809dfbdf64
059f710220a4
01af57fa3f76
063f7a0a8ff1
f5ffd7f70052
f67fb70a0fcf
005f81083f90
078075006f5a
f62fc409bfc2
f75fa6fe5f5b
0a601c05d08c
f980830a7ff4
0a202cfb1f6b
f6bfb4f5e02e
009f5a06b081
f85f8f0030a7
09e033044099
f70facf5e028
fee0a8f9cf7a
f9e0880a7fea
fd80a4facf6f
098043f62037
ffe07e080f90
079f8c0a5006
fc209a03a09e
eb803f10f0c6
116f45147048
06ef7fffaf59
f5ffd1f6d04b
052f6cf6002a
0a700e085f9c
071f880a8000
fc709c04309b
056f73fdff5c
019f59062088
f7cf9bfeff59
fd60a4fb0f6f
098048f62032
006f86f82070
077078006f59
03df63fc2f64
08c05bfe3f5a
01af5b05d088
f7df99f5a00d
02af5efb2f6d
f6cfb5fd2f5c
00cf5af95f80
071f850020a8
09f036046099
054f6f0270a3
014f59f9cf7a
f9e0880140a5
fdd0a2faaf70
f66fbdf63038
f8300007ef8d
079f8d0a9008
fc109d03a09d
eb70401100c6
116f43148048
f95081ff6f58
031f60fb6f6b
fb0093f5d029
0a600ff9af7e
07a078ffff5a
f5ffc7f67042
08e05afddf60
016f59062088
065f7bf5a013
026f5ffaef6e
f67fbb0a1fce
07d007f8206f
076f8af58fff
fc509f09cfbf
fa608e0200a6
fe60a506008d
069f7e00e0a7
02df60fb4f6b
fb4098f6102e
0a900a081f93
072f85ffaf5a
f61fcb046099
fad0930a7fd7
f5bfeb067087
f79fa20a4feb
0a3024f70055
045f69fc9f60
001f84f90f86
f8ef890aa008
f65fc0f6403c
eb90411110c5
115f43147047
06df7d00a0a8
f60fd204b095
09604df5e02b
ff10a7f7d069
f83f91001f59
037f66045098
059f740240a3
0a5015fa0f78
085067fecf5b
0a0026faef6f
045f6bfcef60
080005081f90
f87f8d005f5b
fc609dfc0f63
fa508dfe2f5d
01af5afa4f77
084069ff6f5b
f5cfd4050096
f69fb609ffd1
0a700c06e080
f9107f0a9ffa
035f60f6a044
fad09302b0a3
fed0a8f9ff7a
f9d08afe9f5a
fdb0a505708f
046f6409dfc9
07e00307df8e
f8ef88006f58
fc209a09efc2
eb804010f0c3
114f41147046
f81f97f5a009
f61fd204b095
f6efb1f5f02b
f58ff2084f97
07c072001f5c
f62fc8f68041
0910560a3fdb
0a6018089f9e
f7bf9dff0f5a
fda0a1fadf6c
046f6b03509e
08000607107f
f8c07af58ffd
f64fc7f67041
059f750a6fdf
f5dfe505f08c
068f7ef5900d
0a302cf6c051
fb7095f5f02e
009f5bf98f81
06ef85f57007
fcc09efbaf69
092053fd7f59
f5bfee087f9b
fa108bfe8f5b
021f5e08ffab
f67fbc03809f
00007e07ff8d
078078ffb0a8
fc009afc4f63
ebb0401110c6
113f44147046
08106cf59009
f61fd2096fb2
fb209302c0a0
ff40a8085f98
070f870a8000
036f62f69044
fab091f5c024
fea0a4089f9f
f7af9b0a7fec
fd80a4fadf6f
f67fbaf61034
ffb07c06f07e
f8d077f5affe
03bf64fbef65
fa408df5c021
018f5a08cfa2
f7df9af59010
fd50a4051092
09504d0310a0
ff80a806f080
f9607d0060a7
fcf0a0f67046
052f6ef5d028
ff10a6f7b063
0890600a5fea
020f5d05808f
044f6509dfc8
f8400007df8f
f8df8bff90a8
fc109bfc4f65
eb70431110c2
113f42148048
f95083f5a00c
0a202e04b093
f6cfb202d0a3
0a7010f82069
070f86f59003
037f6309afba
055f720240a4
f5dfebf7b062
f9d087f59015
f5dfdc055092
09a047fcbf61
f83ffdf8506e
075f89fff0aa
09c03bf67041
09005afe1f5b
fe50a306008a
f99086f57010
0a102bfb1f6d
09604ef62032
00af59f96f81
f9107cffbf59
fcf09f098fb9
fad0920a3fd6
f5aff0084f9c
060f77febf5a
f5cfdff73058
f67fbff6703a
001080f90f86
077078ff80a8
fc109d099fc4
eb60421120c3
112f3f14b043
06af7f00d0a7
02ef60fb2f6b
04cf6cf6202f
0a500e082f98
070f86f56003
f61fc8fbef66
f6ffad0a3fda
0a5016088f9e
f7afa0fecf5a
0a2027faef6f
fbc09809efcb
07f00407ef8e
07b075f59000
fc709f09cfbd
fa808f0210a2
f5cfe6f7705f
f7cf98ff0f58
0a2029092faf
04bf69f60032
ff70a9f8006c
f9507d0a9ffa
09e034f69048
054f6ef60028
011f58f7b066
f77fa00a7fe8
f5dfddfa7f71
042f66fc7f64
ffff82f89073
079077ff90a8
fc209df6503d
eba0451120c0
111f40148044
f7ff94ff7f59
f5dfd4fb2f6a
fb2096f5d02f
0a600e06b083
06ef840a7ffe
f60fc8fbcf6b
057f70f5b026
0a5015f79063
062f78f5b014
0a4027054092
fbb099f64035
ffd07e07ff91
f8f07d002f59
09f03afbff67
08d05af5a021
fe80a4f77061
084067f5a00e
0a402a051092
049f690300a2
f5bff706e082
06ef820090a9
fcc09ffb7f6c
050f70fd7f5c
fef0a8085f9b
fa208a0a7fe9
f5cfdf05908e
09c04309dfc8
000f81077078
078078ffc0a9
fc309a03c09c
eb90451110c3
114f41148045
06df800a7ff4
f5ffd1f6d04b
04ff6c0a2fd2
ff60a6f96f7f
070f86f57004
f65fcdfbbf68
054f700270a3
0a701408af9d
f79f9dfeef5d
027f5cfabf6f
0960440350a1
07c00307ff92
076f8cfff0a7
09d03809afc3
056f73fe1f5d
f59fe5089f9e
f9a0840a7ff2
02bf5dfaff6e
f68fb7fcff61
f57ff906f07e
f82f93f58007
fce09f048097
f6bfb0fd8f60
00ff5af9bf7d
f9f08a0190a6
f5bfe0057090
09804203909e
07e001f90f8a
075f8dffe0a9
09c03bfc4f66
ebc0451110c2
113f42148041
06cf80f57008
02cf5efb6f6b
04ef68fd5f63
ff60a6f93f7d
07d0730060a4
033f62fbcf69
f73facfdbf60
015f5d085f9d
f7dfa00110a5
f59fdcf70052
fba096fcbf62
08100507bf92
f8f078f58001
03ef6304109a
057f73f5e020
f5bfe708afa0
083065ff0f59
fd70a0091fb1
04af6cf6102f
f58ffa07107d
08206bf5a00b
f65fd0047098
08f056f60025
0a600ef9df7d
f9f0880aafe9
0a4021fa5f74
044f66f62035
ffdf8507af89
f8af8b0a8007
fc109dfc5f65
eb90441130bd
110f3f14b043
f98084ff5f58
0a102d04f096
04cf6af6102e
0a700af7d069
070f850010a9
f5ffccfbbf6b
08f055f5e026
0a6015089f9c
f78fa00a5fef
fdd0a4f72055
fbb09709ffc9
f85ffff87071
076f890a9002
03af5f04309a
fa808ef5e020
f5cfe9f7805f
083066f59010
fd60a3094faf
048f69f5e033
ffa0a5f8206d
08206dff8f5a
fce0a0097fb6
054f6efd6f5e
0a5012f7b066
fa208b0a6fe6
f5cfe105708f
09b04209cfc4
f84002f88075
f8c079ffc0a6
03bf6503c09d
ebb0471140be
112f3e147043
f97084f5a00c
02ef5ffb4f6c
fb4095fd3f60
0a800c06d081
07d0700aaffb
fca09ffb9f68
f6efacfdcf5d
f59feb064087
0870630a6fe9
026f5dfa8f70
f68fbef61038
004f83f92f86
07d076f57fff
039f64f64042
08f05af5e021
0a601a061087
f7df99f5a00e
fd50a1faef6e
048f6bf62033
f59ff8f93f84
06ef82ff8f59
0a1030096fb4
04ff6ff6102c
f57ff0f9cf7c
08a06201b0a5
021f5d05a08c
f63fc1fc8f62
f83001076078
076f8a006f5a
09b03e04109a
eba0461150be
111f3e147041
f7df98f5a00e
0a102d091fb0
04df6c09ffd2
ff40a8082f94
071f840a8ffc
036f61f6c046
052f70fdaf5d
fee0a7087f9b
08b062f59017
f5bfdcf70056
fbb099fc9f61
f80ffff90f85
0790740a7ffe
f63fc9f67043
09105cfdef5d
f5bfea08af9f
f9c0860a6fef
027f5ff6e053
047f6c0a0fcd
f58ffc07ff8f
f81f97f5a007
02ef62f6a04b
093052fd7f5d
f59ff4f7c06a
f78fa20190a6
021f5dfa5f74
f68fc0fc5f64
00307e07507b
077f8bffc0a8
03ef6509bfc2
eb70471130bf
112f3e148042
f7df960a8ff4
f5efd604e095
f69fb402f0a2
ff50aa06d084
07c071f5c004
036f62099fba
f6cfaef60028
013f5bf79065
0880620140a4
0a6023facf6f
f66fbdf61035
f82fff07407a
f86f8ff59001
038f6309afbc
f6ffa70240a6
018f5bfa3f78
f9a087feff5a
027f5d092fae
094048fcff60
ffa0a8f94f81
06ef8300a0a6
0a0032049094
fb00940a5fd6
f5bff0f99f7b
fa108b0180a6
01ef5a08dfa5
09a04003a09f
f82002079f8e
0790780a9004
f65fc509bfc3
eb90451120be
110f3d149042
f9808300d0a8
f5ffd3f6a04e
04df6b0a2fd1
ff70a7069080
06ef83ffcf5a
fcb09e04809a
056f70fdbf5b
0a5012f9cf7b
060f7af5c017
fdb0a5092fa9
fbb09a03709d
001f8307cf8f
f86f910020a7
fc909e04309c
058f710230a5
0a5019f9ff78
0860650a7fec
f5efd9fadf6c
048f6afcef61
f58ff9f8506d
06bf80ff5f5a
f62fcff6c04d
fb1096f5b02b
011f5a084f9a
05ef7af5b017
020f60fa5f73
09d04103909e
07cffe079f8c
079079ffc0a6
03df6409afc1
eb90481150bf
111f3e146040
068f7d0a8ff2
02cf61f6b04f
fb6096f60030
0a500af7f06c
f8f0820a8ffa
fcd0a0049097
fac094fdbf5f
fec0a8067085
fa108a0170a6
0a4025faaf6f
fbc09a09dfc9
f81001f8ef84
f8f07c0a7002
036f63fbcf65
08f057fdcf5a
018f5b061088
086066f5b014
f5efdb054090
048f69fcff60
006f5bf8506e
06bf810aaff8
fd20a1097fb4
051f6d02b0a5
ff10a706b083
fa50880a3fe7
fe10a605a08e
fc009cfc8f65
ffef80f89076
f8af8e006f59
f64fc509bfc1
eba0491140bd
10ef3d14803d
f7df9bff3f5b
02df5ffb3f6d
04cf6c0a1fd3
00af59f8306a
06ff84f58007
034f62f69049
052f6f0270a3
012f5b088f9c
08b063febf57
f5ffddfabf73
f68fbcf6103a
07e00107407a
073f87001f58
fc909efbcf6a
08d0580260a3
fe80a6089f9f
065f7dfecf5b
0a2027faef6e
fb809803109f
0a700707ef92
f93082f59009
02ff62fb6f6c
f6cfb202c0a1
0a600e085f98
f75fa40a6fe4
f5afdf08cfa6
040f65fc6f65
f8400407af8e
f8bf8c0000a7
03df63fc0f66
eb80471140bf
10ff3f14b041
068f7ff5900e
02af5f04f096
f6afb50300a0
00af58f7f06a
f85f95f59005
fcf0a104b097
0930540290a2
f5cfef068087
f78f9ff5a018
f5efdffa9f6f
fbc09af62035
004f85f91f85
07b072000f5a
037f63f69044
08f058fdbf5d
01bf5bf7a061
0860660110a6
fdb0a3055092
047f6bfcff62
0a9005f92f83
06df8200b0a5
fd00a2f6b04c
fb0095f5e02c
00df5cf98f7c
f74fa401b0a5
f5bfe308efa4
09d04209ffc4
ffef8607af8c
076f8a0a9004
fc409d09cfc0
ebb0481160bc
111f3c149043
068f7d0a7ff1
fd50a2f6d04f
f6cfb5f6002f
0a600a080f94
06ef83f59005
0a0034048099
0920520a1fdc
013f59f7d066
088060fe7f5e
023f5b08ffa8
099046fc7f62
07bffef93f86
f87f8f0010a8
f63fc9044099
f71fa90220a4
0a7013088f9c
f9c0870130a5
0a2028f70051
fba09a0a1fca
006f5807007d
f80f940a7ff8
02ff5f04b096
04ff6cfd6f5e
f59ff1f7b068
fa208d01c0a5
f5bfe305b08d
f65fc003e09d
07cffff8ff88
079076fff0a8
09b03cf63042
eb90491160be
10df3d14603c
f7df9800e0a7
0a302c094fb3
fb50960a2fd0
0a7008f8306d
f83f92ffbf57
034f5f049099
053f6ffdbf5e
0a5011088f99
f9e0870a7fe9
fdd0a508ffaa
fbd09903909e
002f8207ff92
f88f910a9ffe
09e039fbdf68
08f057f5d024
f5bfeb08af9f
f7bf9d0130a7
f5dfd9091fad
044f69fcff60
005f58f8406f
08006af5b00b
02ef5f04b096
050f6ef6002d
0a700f084f97
fa208c0a5fe4
01ff5e08dfa7
09a03d09cfc5
07e000f8ef8a
07a0770a8fff
f64fc404209a
eba0491150bb
10ff3c14903f
08606a0a7ff1
02df5efb2f6b
fb60940a2fce
ff80a5f8006d
f84f93ffbf59
fcd0a2fb9f6b
092053fd8f5e
fed0a8f9ef7c
f77fa00170a7
0a2021091fa9
f64fbd09dfc8
ffef83079f8c
07d0760a8000
038f6104609a
056f73f5d022
feb0a7062088
f9c089f5a015
f5efd7f70053
097049f5f034
004f58f95f82
f95080f5a00c
02ff61fb5f6a
fb2094fd3f5e
0a700d069082
08e05ef5a01d
f5dfe3f74059
03ff64fc5f65
ffdf8307af89
f8bf910a8002
09f03c09cfbf
eb904b1150bb
110f3a14a03c
f7af97f5b00f
fd70a4fb3f6d
f6afb6f6102f
f5bff8f96f81
07d06f0060aa
f60fcf049094
052f6ffd6f5e
011f59f7c067
08b06001b0a8
0a6023fa6f73
042f6609dfc7
07effff8ff86
f84f910040a8
f61fc7098fbb
057f72fddf5d
f5cfea089fa0
062f7a0a5fed
027f5dfaef70
047f68f63033
0a700306e07f
f96080f59009
fd10a0f6c04d
04df6e02c0a1
0a500e066083
f74fa60a6fe6
fe30a405b08e
fc109bf6403e
ffdf85078078
075f89004f59
f60fc809afbd
eba04b1150bb
110f3a14803d
f7df980110a8
fd70a2fb1f6e
fb6096f60032
f59ff9f95f7f
f82f920a9ffb
032f5e049097
f6efae0280a1
fee0a6f7d068
060f790a4fe7
0a502005908e
f64fc003809e
000080078f8c
07d072f59000
034f6309afbd
fac0930250a2
0a6016087fa1
066f790a8fee
025f5efacf70
047f690a0fca
003f5af82071
f81f95f59009
0a202e094fb4
fb3093f6202e
ff40a8f99f7d
fa408a01c0a5
0a701df7605d
fc109a09dfc6
07dffc07707a
077f89f5afff
fc409d09afc2
ebb04b1180bc
110f3c14b03b
068f7d0a8ff1
029f5e093fb2
f68fb70a0fd0
007f5906e083
f82f94ff8f57
09e033fb7f69
053f700a3fda
f5afeff9ef7b
08a062f5b015
fdb0a708efa8
043f6603b0a0
07e00207607a
073f86ffef59
034f60f69047
f6efab0250a5
f5bfeaf7b061
f7cf9e0160a7
fdb0a1092fab
046f68fcbf62
0aa00407ef91
06bf810a6ff4
f5efd2095fb5
f6bfb3f5d02e
f58ff3083f99
f75fa5fe2f59
fe40a6fa6f73
f66fc4f6303d
00507e07af89
f89f90002f59
f63fc604209b
eba04d1170ba
111f3814803f
f9c086ff1f58
fd40a1094fb2
f6cfb8fd0f5f
0a7008f8206e
08006df59006
fcd0a0fb6f69
09205002a0a1
fef0a8066086
0870600190a7
021f5b08efa9
09a04403909d
07f00107af8e
072f850040a7
fca09d098fb9
090053f5d024
fee0a408df9d
0880650a6feb
029f60f6f054
f66fbcfcaf63
ffe0a8f83070
08106bf5800b
0a102c095fb5
09605002d0a1
ff30aaf98f7f
fa408bf5c01d
fe30a508dfa5
040f6409efc1
00507f078f8b
07c076f5a000
fc509efc1f66
ebc04b1170b9
10ff3714b03c
f9b085f5900f
0a602b04e091
0950490300a0
ff80a7f8306c
f930810050a6
09f033f68049
faf09202b0a3
fef0a6f7c062
08b0620a4fe8
01ff5d08ffa8
09a042f6303b
00007ff8df86
073f87f5a003
0a203809afb9
f71facfdef5c
feb0a5089f9c
f9a0870a8fec
f5ffda056090
fb90970a0fcd
ffe0a6f92f85
069f7ef5a00b
f60fd2fb3f6b
04ef6dfd4f5f
0a600c06a084
05ef74f5a01b
0a801ef7505a
09a03ff6403e
07cffcf8df88
f8f07a0a7002
039f62fbff66
eb804c1180bb
10cf3a14903c
0860680a7ff0
fd80a3f6e052
f6bfb703309e
008f5cf8106e
f80f940080a7
031f6104a097
faf0930a2fd9
0a9012f9ff7d
f9e08a0a5fe8
0a5022f71059
f68fbdfc8f62
00007c07df8c
07c0720a7ffd
0a0035097fb8
053f73f5b026
0a7015062085
f77f9e0a6feb
fda0a4093fad
fb809b09efca
0a700307207b
08106af5a00a
0a102ef6d04d
f6bfb3fd3f5e
00cf5a083f94
08b05cf5b01e
01df5d08bfa3
03ef63fc5f66
00307df8cf88
075f89f58ffd
f62fc509cfbe
eb804c1160bb
10cf3b14903b
f7cf990a7ff0
02bf5d050094
096048f60031
0a800706f07f
06ef82ff8f5a
fce09ffbaf69
fad094fd5f5d
f5bff1f7c065
08a0610a7fe8
0a502105a090
f63fc109ffc6
f8400207307a
071f86f5b002
09d034047098
f71fab0a4fde
018f5b063084
060f7a0130a8
027f5d055090
f6bfba03509e
0a9004f8ff84
f81f96f5a00b
fd40a2f6b04b
f6dfb3f6202d
00df58083f97
f74fa30a5fe3
f5cfe5f7405c
03ef6603f09c
00307bf8df88
f8c07b001f58
038f62fbff69
eb904b1170bd
10ff3814903a
f7bf99ff0f59
0a202af6e051
049f6af61031
0a600706f07f
06ff800a9ff9
f61fd1f6a04b
f6bfb00280a0
010f5df7c068
08a062f59018
0a6020fa8f73
09904303d09e
002f81075077
f84f930040a9
f60fcbfc0f6b
f6ffadfdcf5b
f5bfed089f9c
086064f5c013
026f5dfabf6f
fbc099fcaf62
004f5af8306e
f7df98f5900b
fd50a3fb4f6b
fb309302d0a4
0a700d080f99
fa408c01a0a5
0a601cfa3f74
09b03e03e09b
f85004f8c07b
075f8af58000
03af62fbef67
ebc04c11a0b9
10cf3914b03d
f80f9bf5800f
f5dfd7f6f04f
09604a03309f
009f5906c080
06ef810070a6
0a1033098fba
f6efaf0a3fd5
f58ff0f9af7f
060f780190a5
f5bfdf05608e
fbf099fc6f63
07d00107bf8c
072f880020a8
f60fca04409a
0900570260a6
fec0a3f7b063
064f7a0a6fec
f5dfdafabf70
0990440a0fcc
ffe0a807207b
08306bf5800c
02ef5efb5f6d
f6bfb202f0a2
0a500ef97f7e
05df7501c0a5
01af5bf7405a
f64fc1f6503f
00507d07b07a
076f890a9002
09e03a099fbd
ebc04c1190bc
10ef3914a03c
088066f5c010
fd50a3f6f04f
04af670a0fcc
ff70a5f92f81
08006f0080a5
032f62f6a04a
faf095f5d029
ff00a8086f98
f77fa1fe8f5b
020f5df72058
041f68f63038
001f82075078
07b0700a7ffc
f62fccf6a046
092055fdcf5e
f5afecf9ff78
f9e08a0120a5
fda0a5f6f051
09804503609c
004f5d06f07d
08506a00c0a6
0a102dfb5f6e
fb3097fd3f5f
0a700ef95f7e
05cf7601c0a5
fe30a508cfa3
03ff6403c09a
ffff81f8b074
076f890020a6
038f61fbdf65
ebc04e11a0bb
10df3914c03d
f7bf9cf57012
f5efd4fb0f6e
fb7098f62033
009f59f82070
f82f950090a7
fd009ef6c04b
050f6f0a2fd5
0a8013f9cf7b
f78fa1fe6f5a
022f5ef71056
f66fbffc6f63
f84fff074079
072f87f5a003
f63fcbf69045
f70fae0260a3
0a501408af9e
0870640a6fee
024f5efacf6d
09704509efcb
003f5907df8e
06cf7ff5700c
f61fd2f6c04f
04df6d02c0a3
00df5906d082
08c05b01e0a4
0a501e08cfa6
f63fc3fc5f67
00307d079f8d
f8af8f0000a9
09c03bf66043
eba04d1180ba
10bf3814a03c
f7cf9aff1f5a
0a402af70051
f67fb8fcff61
ffa0a6f8106e
f7ff950080a8
09f033096fb6
091051fd7f5d
011f5c085f9a
08b060f5b017
f59fe308efa9
09a040fc9f61
f84000f8df87
f9107ff5a004
037f61fbcf68
f70fabfdaf5d
f5afeaf7a062
064f7af59015
0a4028fabf6f
098045fccf5f
ffd0a807df8e
069f7f00b0a9
f5ffd2f6d04e
04ef6b0a5fd3
f5bff5f95f7e
f76fa50a5fe4
01cf5a05d08d
fc209df6603d
ffbf85079077
f8f07cf5b000
038f65f66041
ebb04f1180b8
10df3914c038
f99086f58010
fd90a2f6d051
049f690a1fce
ff90a607007e
070f80f59008
033f5efb7f6b
f6ffb0f5e02a
012f59068084
f78fa20a6fea
f5afe1058091
fbe09a09efc6
f8600207607a
f9207ff5a005
035f63fbdf65
054f71fdaf5e
fed0a6f9ef7a
f79fa00160a7
0a402605708f
f69fbc03609f
f5affcf87071
f970810acff5
09e02e04e095
fb3095fd4f60
0a700c06a083
08c05b01d0a5
0a501efa3f73
f65fc3fc2f65
f84004078f89
073f880aa001
fc609e04109b
ebb04e1170b7
10df3914c03b
067f7dff1f5a
fd80a3f6f051
fb709603209f
008f59f8306c
f7ff940a7ff8
09e032098fb4
050f6ef61029
0a6011085f98
f78fa3fe6f5c
0a302005808e
fbe09cfc8f64
00207ff88073
072f84ffdf5a
fca09d098fba
091056f5f027
fed0a6f9af7a
f79f9f0a6fea
fde0a208ffa9
09b0440a0fc9
0a9002f86071
f7ff990a8ff4
fd40a104f094
fb50950310a3
f57ff5083f95
f75fa6fe1f59
fe30a805e08c
09d03ffc2f63
ffff84f8d077
f8f07c0a7001
f64fc6f69042
ebb04c1160ba
10cf3814c03b
065f7d0120a3
02af5ef6e053
047f6903409f
007f59f95f82
06bf820a6ff8
0a0031096fb6
09405002b0a4
ff20a8084f9b
f76fa301a0a6
f5dfe005808e
fbd099fc7f63
f83002077078
f87f93f58004
f62fcafbbf67
f72facf5e029
fec0a5067087
fa20890a7feb
fdd0a5091fac
fba0980360a0
003f57f8ff83
06af7f0a7ff4
f60fd304f096
fb30950300a2
0aa00ef97f7f
fa408bf5901c
f5cfe2f7505b
09a03d09cfc4
f85005f8e077
f8e079001f57
fc809d04209a
ebb04d1170ba
10ff3814a03a
064f7d0a7fef
029f5dfadf6e
04bf6a03209e
f57ff9f93f80
06ef81ff8f56
09e03204909a
050f6d02b0a2
00ef5a067083
08a0600190a8
fe10a308ffa8
f66fbef6303a
001f82f89075
f910800a6ffd
f5ffcbf6a046
054f6e0a6fdc
fee0a5f7a063
066f780170a5
025f5cfacf6f
fbc09a09ffc7
0a8002f8306f
f80f97f5c00c
02ef5ffb1f6d
fb30920a0fd3
ff60a8f99f7f
f73fa601e0a6
0a601cf7605d
fc209d09efc2
07dffd078077
f9007d0a9003
038f66098fbf
ebb05011a0b7
10bf3614803b
084067feff5a
f5efd9053090
fb809709efce
f59ffa07007e
f93081f57008
f61fce098fb6
051f6ffd8f61
f5aff1084f98
f78fa2f58017
f5bfe1fa6f71
fc009a03909e
07cffff88074
f84f92ffcf58
036f62098fb8
fab093fdbf5d
0a7013f9df7b
f77f9f0150a5
0a3023fadf71
099045fcaf62
ffc0a907107e
08306aff6f58
0a002d094fb4
fb4095f5f02c
ff60a7083f94
fa408e0a4fe2
01bf5df7305b
f62fc5fc2f65
f80007f8c077
074f880000a6
09f03af67044
ebc04d1180b8
10bf3614c038
f7af9c0110a9
fd70a4054093
f6bfb8f60032
0a600a07ef93
f83f9500b0a8
fd00a1095fb5
f6cfb1fd6f5d
f5bff2f7d066
060f75fe6f5c
f5dfe0fa8f74
fc0098fc5f64
f82ffff88074
f90080ffbf58
09f035097fbc
055f70f60026
013f5a087f9b
f9d0890a7fe9
f5cfdefacf72
046f6703709d
003f5a07df8f
06bf8000a0a6
f5efd404e095
04ef6efd4f5f
f5bff506c081
059f750a3fe2
f5bfe4fa6f74
f65fc409bfc2
07effa07a076
f88f92001f5a
fc80a0fbcf65
eb90501180b8
10df3714903a
087066f59012
f5efdb094faf
09704afcaf5f
ff90a8f8206f
06cf820090aa
032f5ff6a048
094050fd6f5f
f59ff1f9af7d
08c05f0a6fe7
fe00a405a08c
042f66fc6f64
07effef88072
f9107e0aaffa
fcb0a2097fb9
f6ffabf5c025
f5cfed066088
f78f9ffe8f5a
f5dfdaf70056
043f6509ffcb
ffe0a8f8ef84
f98081ff2f59
f60fd404c094
f6afb30300a2
f59ff5080f95
fa608d0a3fe2
01af5bfa5f76
09e04009cfc2
ffcf82078074
074f870000a7
09e03af64044
eba0511190b8
10df3614a039
f99087f5d012
02af5ff71051
047f6af5f033
f59ffd06e07d
06ef820a7ff8
fcf0a1097fb6
04ff6dfd9f60
ff20a8083f98
fa408901c0a4
f5dfe0fa8f72
040f65f6303b
002081f8cf88
f9307fffbf58
fcf0a1fb8f67
faa092f5f028
f5afecf9cf79
0890630a6fea
0a6026fa9f6f
09704609ffca
0a600207207a
f970830a9ff4
02cf5efaff6a
04df6b0a2fd1
00df58083f95
08e05d0a5fe4
f5bfe5fa2f72
09d03dfc2f65
07cffa07a077
07c074f56001
09e03af67044
ebb04f1190b6
10af3714d039
085069ff0f5c
fd90a1052092
096047f61032
ffb0ab080f92
08206dff8f5a
030f6104b097
fad09602e0a4
0a8010f7e065
05ff790a6fe7
021f5dfa7f72
fbf09c09dfc8
f8400207af8e
071f860a8ffc
034f61fbcf68
051f6f0260a5
0a7013087f9c
f78f9ef5c015
0a5025f70057
f67fbcf62037
f59ffe07007b
f9808400c0a9
0a202c093fb4
04af68fd2f61
f59ff6f8006c
08e05b01f0a4
f59fe6f7405d
03cf6409cfc2
005081f8d077
f85f8ff59001
fc909f045099
ebb04f1180ba
10bf3714c03a
066f7ff5c011
fd70a4f6f052
f68fb909efcf
0a6008f94f84
f9407f0090a8
09f030096fb5
04ff6f0a2fd7
0a700ef7f067
061f75f5c01b
020f5b090fa8
f64fc1fc6f60
ffef82077074
070f840a6ffc
035f5ffb7f69
f6ffae0a4fdb
0a5011f9cf78
061f78f59018
023f5e055090
f66fbc09ffc9
000f5af8ff85
f960850a6ff1
02ef5efb2f6c
fb109702f0a2
ff30a7f8006b
fa408b01e0a1
fe40a4f7405c
03cf6204009d
00707f076f89
f86f9004f094
fa208906a082
efbf30f48eea
f5d1230f9f1e
fb9f6c0a6fea
085f9e09ffcf
0a3028f72fa9
ff20a6fc109b
0640860a0fcb
f8707a092fb2
f58ff603df67
00f0a8fda0a3
0a0fd1ffc0a8
0490980180a6
fba09a07d071
077021f78fa6
f84070099fbe
f9808208cfa5
0070a70a1033
f5d01ff5bfe9
f6503e00c0a7
0580910a3fde
f60fcaf7cf9d
f5afe504df6d
091fa70a4fda
f8106f04009a
0a4018fb5095
0a7000fd009f
fdef5c0a7012
fc9f640a7ff9
09105307af8e
fd5077f9e080
f8f07efaff6b
05ff76068084
ef9f30f49eeb
f5a1240f7f20
fb5f6d0a8fe6
f9ef78fcdf63
f60fd9059f74
f5bff2044f65
f7b06603809f
076f87fb3f6c
00bf59fc309e
ff1f5a0a2026
0320a2f5bffc
f68049fecf5c
fbd09907c070
020f89fa708c
07008004509b
08306a05e08b
ffdf58fd109f
0a5fe4f5afea
03c09cf5900b
056090fdbf5f
09f038087064
fe30a5fb3091
05b08ef5d027
07ff95f66041
f5cfe704bf6b
0020a70a0034
0a3fe20a8014
f6403e0060a7
f6cfaf07307c
f89fd5086066
f9007df6e053
05ef76084f96
ef8f32f47eea
f5c1230f8f1e
f6a04c0190a8
f7a0630320a0
fda0a3f73fa9
ff40a8042f67
085f9f09dfcb
07a073092fb3
f57ff709c03f
0110a7027f5a
0a2fd0004f59
097fb6f5a018
fbe09a06ef84
01df8508d059
06f07ffbdf69
06bf7ef7505a
0aaffdfcf09f
01f0a5019f5c
fbff640a6ff7
f710560a0fdb
f61fca064f79
01bf5df6cfb0
08dfa90280a4
f8106df68044
019f5d09504b
0020a8f60fce
fdef5cf5afed
f6403d0a7ffb
093053f8df85
02cf8af7ef9a
077f87052092
05df72f9af7d
efaf2ef47eea
f5b1230f7f20
fb4f6e0180a4
087f9d0330a1
fd70a408f057
f5bff2042f66
067086fcbf62
077f86fb3f6c
f5bff6f62fc2
0a4ff1f5efdc
fd0f610a8005
f6b04a0170a6
044f6807d071
07c01efa708d
f84071fbef67
f7df97f7505d
0070a90a002e
fe0f5d0a5016
fc1f660a6ff5
f72056fddf5d
035f63f9c088
01cf5df6ffb2
f70059fd8f5e
06c07ff67041
f5dfe904bf6c
0010a6f60fd0
fe0f5dfee0a7
fc5f670070a7
fb009207bf8e
f89fd4f9b083
f9007df6e053
05ef74f7c068
ef8f31f47eed
f5f1250f7f1c
093fb5fe4f5a
f79062f62035
f5dfdb057f71
f58ff6fc009c
085f9dfc8f64
073f88050097
ff80aa09c03d
f5a013025f5b
0320a00a8004
fb7f6b01b0a7
fbc09907e071
07b021f75fa3
07bf91f67047
068f7d05a08d
0060a50a102f
f60021fec0aa
f67041ff5f5b
faaf700260a6
fcb09ef7af9d
0a701a04ef6b
08dfa6fd6f5f
06e07ef67043
017f5b09604a
0a8ffefcf0a1
0a3fdef59fee
03c09dff8f59
fb0092f8ef86
fd7079087067
f87f8f056091
f74fa3084f98
ef7f32f44eea
f5f1250f5f1a
04c09601e0a7
066084fcdf60
025f5df6ffab
00af5909a03d
06708709dfc6
07d074052094
008f5afc709b
0a5ff0f5cfdd
fcbf61ffe0a8
049096fe6f59
09904208006e
07c01ffaa08e
07207dfbcf6c
08406705b08b
0060a802ff61
0a4fe0013f59
fc2f660a9ff5
f6f057f60028
0a0034f7afa0
0a501af6dfb2
08dfa602c0a2
f91f83fbff68
feb0a6f67fb7
0a8fff031f61
0230a40aa011
03c0980090a7
09404e074077
028f89069f79
07f071054090
05bf7406c081
ef6f35f44eec
f641250f3f19
fb3f6cfe3f5c
087f9d03909f
f5ffddfab090
f5aff809903e
f97f7d09cfc6
07b071094fb2
f58ffaf64fc6
feff5bfe10a3
0330a0001f58
f6a04c0a6fe8
040f64f95080
07b01c059f71
f8ef88f6904a
086065f7605c
0a7ffa0a202d
0230a4014f59
f640450aaff3
f7305bfd7f5f
030f63087061
fe70a4f69fb3
f7405bfd5f5f
f8ff84f67045
fe80a7f69fb8
0a6ffc09f02f
fdbf5ef5bff0
f6603f0a8ff5
04df6b077f8d
f89fd9089065
071f85fabf6f
f72fa706a081
ef5f35f41eeb
f611290f1f17
f6f050fe3f5a
f9df7bf61037
0a3022fad091
0a500dfc409b
06708409cfc8
f85f8ff71050
0a800609f03a
0150a6fe10a3
09efcff5a002
098fb3fe7f5b
09b03ef81f95
f87fe4056f70
07cf91fb7f6d
084065fa0f76
ff8f5a0a302c
0220a6f5cfef
fbff67ff1f59
08dfa40a3fd8
fcf0a2f79fa0
0a7018f6dfb6
fa4f7602d0a3
06e07e045099
feb0a8f67fb6
0050a90a102f
fd9f600a6011
03e09b0a7ff4
fb1093076076
f87fd9066f7c
f92080fabf6e
08b05b069082
ef7f36f43ef0
f631270f3f1b
f6d0520a5fe3
f9bf7a03809e
fdc0a4f71fac
ff70a9f65fc2
067084f6303b
07b074092fb0
ff50ab038f64
0a5fee022f5d
0330a0002f59
f6d04dfe8f5a
fbf09af9307d
01ef87f73fa7
07bf93f69047
f9908608bfa4
f5900af60fd3
fdef5c013f59
fbef6700f0a7
091fa702b0a4
0a1034f79fa1
018f5df6bfb3
f7305d0a2fd5
f90f84fbef67
0a8015fb9099
ffcf5b0a002c
0a5fda0a8010
03d09b00b0aa
fb209507507a
fd9077f9c088
071f86f70055
f74fa6f7f069
ef6f34f43eeb
f601280f5f1d
04e096f5a01a
f7a06703609d
0a2024053f6f
f5bff6fc209b
f99f7df65039
f86f8cf6e052
f59ff7f64fc2
0120a60a501f
f60035001f59
fb6f6b0180a4
09a042f83f94
01cf8605cf71
07df92044098
f7af9a08cfa5
0a9ff80a202c
fe1f5d015f58
fc1f660a7ff2
f7305cfd7f5c
fcb09f088064
018f5b04bf6c
fa6f72fd6f5f
06f07f04209b
fe80a7099049
f59008033f5f
fdcf5d011f59
fc2f64f5a00d
096051075079
077028f9f085
f9207d093fb0
fa608b069082
ef7f32f44eee
f5e1270f6f1c
04d095fe7f5a
063089f62035
fdc0a208f056
0a500d09b040
086f9ef62038
f87f8efb1f6c
0a6007f64fc4
f58012025f5c
0a0fd00000aa
04c095f5c017
041f69070f83
07802105af72
07107c09afbb
f7ff9805e08f
0060a802ef5f
0a4fe2015f5a
f66040f5d00c
090faa0280a5
09f034f79f9f
0a601bfb5097
05a08cfd6f5f
07cf91f67043
fe50a6fb6097
0a8ffef61fcf
f5c026ff10a6
09dfc30a7ff8
04ff6df8df85
07702a089064
074f89f6e052
fa308df98f7b
efaf33f44eed
f5f1240f5f1a
fb4f6efe6f5b
087f9df64031
f5cfd9fab08f
0a800b03ef66
086f9c09ffca
074f87fb0f6c
009f5909d03c
f5a014023f5e
f60033f57ffc
04a0950190a6
040f66f84f93
f87fe205cf72
07ef91045098
f98083fa5f72
f5a007f5cfd3
fe3f5dfeb0a5
fc1f66f5b00c
faaf700260a4
fce09df9c089
01af5a04ef6a
05c08ef5e02b
06e07df67043
f5afeaf69fb5
0030a7fd00a0
fdcf5dfef0a8
fc5f6600c0a7
fb309607307a
028f89f9a085
f9307e092fae
fa108ef7f069
ef9f34f45eeb
f5f1270f6f1b
fb2f6cfe4f5c
f9ff7af61034
026f5e058f72
ff30abfc309b
f7d06603809f
073f89050094
0a800a03df65
0a7fef0a4020
fcef60f5bffe
095fb80a3fe9
f68fbef9007f
020f87fa908d
07df90047098
f9a084f7405c
0040a7f60fd3
fdcf5f018f57
f6503f0a6ff2
090fa8fd9f5d
0a0035088062
01bf5bf6efb3
f7405cf5d02b
f91f82f66045
fe90a7049f69
0040a70a4031
0240a50a7011
04009eff8f59
fb109507bf8f
fd8075f9c085
074f88f70054
08c05df96f7d
efbf30f46eec
f5e1240f6f1b
f6a04c0a6fe6
f7906303509f
f5dfdafa808f
0a600cf67fc1
06508403809f
f88f8c095fb1
f57ff4fc609c
0a4feef5efdd
0a2fcf003f5a
f6c04cf59017
044f68071f81
07c021fa508e
07207c044099
08606808bfa6
0070a70a002d
01e0a6014f5d
f6603e00d0a8
f70055fdaf5e
fcb09ff9c088
f5bfe2f6cfb5
08dfa8f5e02a
f92f82f68041
fe80a7fb8098
f570010a202f
f5d0230a6012
f6403c0a9ff7
051f6ef86077
029f8a068f7b
f9007bfaff6f
05cf75066084
efaf35f43eec
f601220f5f1d
04d096f5901c
088f9c03409c
028f61fa808e
ff50a8fc009c
f7c067f62038
079070f6e052
0a500a09903b
f5900f0a4023
fd0f61f59000
097fb70180a6
f66fbbf9307d
fe007b08e05a
07df91f68045
f98082f7605b
f5900702ef5f
f5b0210a7014
fc1f680a4ff4
fa8f710a4fda
037f63088065
0a501df69fb4
faaf72f5f029
f90f84099fbf
0a6019099048
0020a7033f60
f5c024f5cfee
f6703bf59009
f6efaef85073
07502cf7ef99
f9007c05108f
f74fa3081f96
efaf32f48eea
f5f1260f7f1c
fb3f6bf5a01c
f78064fcdf63
025f5ffa808f
f5bff2fc109b
086f9c03709f
07b076050091
f59ff8fc609c
0a6fef024f5a
0330a0004f58
048095f5a01a
f66fbf07f070
01df8709005a
07007c046099
08406905b08b
f5b00709e02d
fe0f5ffec0a6
fc3f660a9ff4
08efaaf5e026
0a1034f9c087
f5bfe704ef6c
fa6f76fd7f5d
06f07f042098
fe70a6fb7095
000f5b031f5f
f5f023012f5a
03c09e0a5ff5
094050f8ef8a
f8afd7088065
07e075faaf6d
05bf73f99f7f
ef8f34f42eed
f601280f5f1a
095fb3fe4f5b
f9cf7bfcaf62
fdc0a4f70fab
ff60a803ff66
f7c06909dfc8
f86f8ffaff6e
0a7008f63fc7
f5b0130a8021
fccf610a7002
097fb6fe8f5b
f69fbe070f81
020f86fa908f
f85073fb9f6a
f9b08508cfa5
0090a7f5ffd3
f5d021f5bfed
09afc200e0ab
f70058fd9f5c
f63fccf9d08a
fe60a5f6afb3
fa6f74f6002a
f8406efbef66
0a7019fb7097
0a9ffc033f60
fdbf5bfef0a8
03c09c0090a8
fb0092f8cf89
07702a068f7a
082073054091
08c05a082f96
ef8f35f42eec
f621270f1f19
f6c04e0a7fe4
06508709ffca
0a3023091057
00ef5af66fc2
f7b067f63038
07b072f70052
f55ff8f61fc5
0130a8f5cfde
f610350a7001
f6b04e0a9fe8
fc009df82f8f
fe307afab08c
f8ff8af68048
f9b08405f089
0070a70a202c
0a5fe1f5cfee
09afbf0100a5
08ffa8f5d028
f5ffd0064f79
0a601904bf6a
08dfa5fd6f5f
07cf90f66047
014f5a09604a
0a5ffcf61fd0
fddf5dff40aa
fc2f660a7ff5
fb0096f86076
02bf8af9b086
07e071090fab
f74faa082f94
ef3f38f40eef
f631290f2f18
f6e04f0a3fe3
f7d06403709d
fdd0a3090056
0a7009f64fc2
f7e06603b09d
f8e07afaff71
0aa00703bf63
0a5fecf5bfdf
f600370000a7
04a095fe6f5d
042f6406df81
fe107b058f70
07207b09afb8
f7cf9b08bf9f
0a7ff9fd60a4
0a4fe0fef0a7
04209d0aaff2
fa6f730a3fd7
0a2030f9e087
fea0a709904b
05c08c0a0fd6
f8507404509a
0a5016099049
0a9ffd0a202d
f5d025ff20a9
04009af5a00b
04ef6bf89f8b
078028088065
f84f96057091
08f058f8206d
ef3f3bf3def0
f6912b0eef15
0530940200a5
f9cf7b0390a0
f5efe1092054
f59ff9038f63
082f98f6603e
f83f9105508f
f5affcfc909e
0a6fedfe40a6
09efcb0030a5
094fb3f5c01c
fc309d06df7c
01cf87091057
f8df8a04a097
f79f9e08afa1
f5900d02bf5f
f5c026f5aff0
09dfbfff0f59
08dfa60290a1
f5efd108a060
0a6016047f68
fa2f7602f0a2
07507a049099
0a7013097043
f580050a202b
f5c027ff40a7
fc1f67f5700d
09504af89f89
07702afa2086
