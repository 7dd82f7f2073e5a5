f5aff6f58ff8
008f57ff80a9
0df0faf24f08
f1ff07f21f04
0a80070a7009
ff50aa00bf57
f59ff7ff90a7
0a800900cf5b
f90f82f93f85
f8ff85f84070
079f90f8106e
f86071f92f85
07ff92f91f80
07df8ff8706d
f8ef85f83071
05dfab07107e
099047f6afb7
f67fb7099048
049f6709a04c
fb809c04bf69
f6cfb3fb5096
f6afb8fb9097
048f6804af69
fb809609904c
fcbf620380a0
fcaf6403809d
fc6f62f6403b
03909ffccf63
0a0fcbfc9f60
03409f09ffc4
03809ef65039
fd7f8903809e
0a9000f5bffb
f59000006f5a
0e80f0f14f12
f16f11f18f13
ffd0a70aaffe
ffa0aa003f59
001f59ffe0a8
ffe0a7fff0a8
07707a077f8b
07af8b073079
f8af8a079f8d
079f8c07a079
075079078f8c
f87073078f8a
f87077f8af87
05a05cf8af87
043f6709e040
fc109c09c045
f63fbcfc009a
f67fbefc109d
042f67043f66
fbe09b099042
040f67fbc09a
f6afbc09b03e
09cfc3f68041
09afc4f6403e
04009b03d09d
f6704209dfc3
fc1f6809bfc2
fc1f64f63040
fc1f65f6603f
f8b030f6503d
0a9ffb0a4ffa
0a8ff9f5b008
0f50e7f0bf1c
f0ef1cf0bf1c
0a3ffb0070a7
f580060060ac
f570070070aa
0030a600a0a6
07b073f8b07a
06ef85079073
07a071f89f90
076f86f9107b
f85f8ef86f8d
074f86079073
072f8607c072
fae05e072f84
09e03d039f63
09b03a09f03d
09b03cf65fc7
0a103cfc609c
fc309c037f63
f65fc3fc809d
09e03bf66fc6
f64fc509f037
09afbcfbef67
fb6f69fbbf6b
fb9f6609cfbe
098fbc048097
fbcf6a04409a
f65045045097
f65047fbcf68
073fcbfbcf66
f5700d00d0a6
ff3f5900e0a7
0ff0d8f00f24
f04f25f02f26
f5700e00f0a6
f5700ffeff5b
f5b009f5b009
ff3f590a7ff1
07d06df91080
08006d08106b
f81f93f97081
f9607df9607d
f9308107e06d
f81f93f8f07c
06bf8206ff84
f9efae06af82
034f62035f63
f62fcffcd09e
fcb09e033f61
fcc0a0f63fcc
fce0a309f031
fcc09ffca0a0
034f61036f61
0a0033034f61
fb2f6d04d096
092fb4093fb3
04c09504b094
097fb1098fb2
f6d04df6804a
04c095f69048
f6c04e04c096
f9303afb3f6c
0150a60a9fec
0a6feb0180a9
10c0ceef6f31
ef6f32ef7f32
f5b0130a7fe8
0a6fec0a7fec
fecf5a0140a8
0a6feb0160ab
f7df99067f7c
f9c083085067
064f7a067f7d
f7af9906bf7c
f7ff98067f7d
f7cf9a087066
066f7ff96085
fb6065068f7d
fd60a0fd20a1
fd20a102ff5f
0a002b02ef5e
0a102cf62fd2
0a302df61fd4
fd00a0f61fd4
0a102bf5efd4
f5efd50a302c
054092f6f053
091fabf70054
f6b054facf6f
f71054fb0f71
092fb0050091
090fad051091
f6f052faff6f
f9403cf6f054
01f0a6f5a01c
01a0a6f58019
1110c4ef0f3a
ef2f3eef2f3d
0a5fe8f5a019
fe3f5b01c0a4
0a3fe101d0a4
0a5fe6fe8f5e
086063086061
f9d089f79f9f
088064089062
f79fa0061f77
f9e08bf9a088
f79fa108805d
05ff79087063
068049fa0087
0a30280a5029
0a0026f5dfd6
0a5025f60fde
fdb0a60a4027
024f600a2026
0a3027029f5d
026f5e028f5d
fda0a6fdb0a6
fa8f73056090
08ffa5f76059
f72059f7505b
05909108ffaa
f7405af71057
f70059fa7f6e
05909005708c
068fbd092fa5
0230a50a5fe0
0230a2fe2f5a
1170bcee9f47
ee9f46eecf46
f5e022f5e023
fe0f5c0210a2
f5c022f5c020
fe0f5e0240a2
f79fa305df75
fa408908a05f
fa508c08c05f
fa508d05ef76
05ef7508d05e
05bf75fa208a
f76fa4fa608a
fbc06905ef75
f5afe2f5efe1
0a50200a6022
f5dfde023f5c
01ff5c021f5a
fe30a5f5ffe2
0a70220a201e
0a6021fe00a5
021f5b0a5021
fa4f77fa2f78
fa2f7305d089
088fa4f7505e
fa5f73fa3f76
fa4f7705d08b
05c08cfa2f73
fa5f7708dfa2
047069fa6f77
0a5fddf5d026
0a5fdbfd8f5d
11c0b1ee6f4f
ee2f50ee4f4e
f5d029fdbf5c
f5d028fdcf5e
0250a10260a6
f5c0240270a3
08f059058f74
057f70f70fa7
f71fa9f72faa
09005bfa9090
fa9090056f72
090057058f72
058f6ffa908c
043f97f74faa
01bf5c01cf59
fe50a4fe40a5
f59fe60a701a
f5dfe80a501c
01af5e0a501b
fe60a60a701b
01bf57fe40a4
f5afe401bf5d
f77062062089
f78065f79062
062087086fa0
062088087f9e
f79065f77060
089f9c06208c
fa0f79066085
04d069063089
f5f02b02a0a2
09efd50290a4
1210a9eddf57
eddf5aedff5a
f5d02bf5e02a
f5e02b0a3fd6
f5e02cfd4f60
fd2f5ff6002d
fae092faa091
f6dfaefae090
f6ffab056f6d
f6ffab093056
052f70054f70
053f72f6dfaa
08f054f72fab
fc306d056f6e
0a7017015f59
fe90a6fe90a8
f57fedf5cfeb
fea0a60a6017
0aa016fe90a6
0a60140a6015
fea0a4fea0a6
f5afedfec0a7
086f9df7b066
066083f7d066
065087f9bf7d
083f9b067087
087f9b064082
f7b066f9cf7b
084f99087f9c
fb3f9c066085
fd2f63f5e02e
0300a20a3fd2
1240a0edcf5d
ed9f61edcf5f
fcef6103109f
f5f02efd1f5f
fd2f5f03309f
02f09e03309f
f6efb2f6cfb3
04ef6e051f70
fb0091fb1091
fb1096053f6d
fb4096f6cfaf
f6cfb0fb1092
092051f6cfb0
03bf92052f6c
fef0a9fee0a6
f5afeff59fee
f59fef014f58
014f5bf5bff0
f5bff2f5bfed
011f5a010f5c
0a70110a9012
011f5a012f58
f99f7df7e06a
f7c06b06b084
f98f80f99f7d
06a08506b082
083f97f8006a
f80069f7f06a
f95f80f96f80
04d061083f98
fd0f6303309f
09efcbfcef60
12b09bed5f66
ed6f65ed7f67
09ffce0330a1
0320a2f63032
03409ff64033
fcdf62f63034
09604bfb2095
09704d09504d
09404df6efb4
04ef6c04ff6a
fb5096f6bfb4
fb409804ef6c
04af6cfb3096
fc707109704e
ff70aaf5aff5
f57ff700ef58
00cf5bf5bff4
f59ff3ff40a6
f5aff4ff20a6
f57ff200ff56
0a700e00ff5b
ff10a8010f5a
f94f85081f95
07ef92f8206d
06c08007ff93
07df9106e07e
081f9506c081
06a080080f95
f8206cf7f06d
faffa0082f95
f6403809ffca
09ffca03509f
12d093ed4f6f
ed2f6eed2f6d
0a1fca03709f
fc9f62f62034
09efc9f64038
03809dfcbf63
096048fb6097
f68fb7049f69
f69fb5f6bfb7
f6afb7f6afb7
fb9098f6bfb6
fb5097f67fb5
fb8095099049
fc8070098049
f5aff90a900a
0a700bf5aff4
ff20a80a800a
0a700cff70a8
00af59f59ff8
009f5b008f5a
ff50a8f5aff7
0a7009f5cff6
f92f82f91f84
f8306f07ff92
07ff8ff80071
080f9007007f
f93f85f8506f
07cf91f90f83
f8ff81f8306e
faefa107df93
f6703809dfc5
fc4f6409dfc4
12f08eecef76
ed1f77ecff72
09cfc709efc8
f6403cf65038
f6303bf6603c
fc3f62f64039
fbe098046f66
097047097047
097047099045
048f68f6afba
047f6a045f6a
f69fbd099045
f68fba047f68
fce074048f69
ffc0abffb0a7
00bf590a9006
ff70a8ffb0a7
ffb0a8008f5a
007f58006f58
0a60050aa006
007f5bf58ffa
009f5a0aa003
07af8d07bf8e
07207b07bf8e
f8df86f8ff85
07407c07df8e
07df90f8df86
07407a07207c
f90f8507407d
061fabf87073
03f0a0fc4f64
fc3f6603f09b
131087ed0f7c
ecdf7aecef7b
f6603f03f09d
03b09cfc3f63
f6303ff65040
f6503e09cfc4
09904309c045
fbb099fbd098
f68fbb099044
fc0099f69fbe
fbb09cf66fbc
09a043fbe09a
045f69044f68
f8cfcffbf09a
ffa0aaf59ffe
0a6002f5afff
ffd0a50a8005
f5bffc005f57
004f5b0a7003
ffd0a80a7003
f5affd0a9004
ffc0a6f59ffd
075078074078
f8df88f87075
074078f87073
07cf8cf8df87
f8cf87077f8b
f8af84f86073
077077f85075
fabfa407bf8e
fc1f67f64041
09afc0f6603f
135080ecaf7f
ecaf81ecbf80
fbef66042099
04109cfc2f66
f6504003f09b
04209c04109c
09803f041f66
03ff6709c044
09903ef67fbe
f67fbf09b041
fc109dfc009a
040f65fc109c
fc009b041f67
fd007409c03f
fff0a90020a9
0a7ffe001f59
0a70000a6ffe
002f590aaffe
ffc0a90000a7
0000a80020a8
f5a001000f59
002f59ffe0a7
f8a076075076
f88f89f88076
f8a077f8af8b
f89f89f8bf89
f8c076f88075
f8a074079076
078f89f89076
05705a078f89
fc2f67f67043
f66041f64040
13407bec8f85
ec8f86ecaf86
09afbf044099
043098fbff66
fbff6604109a
04409afbef68
09c040f64fc2
03ff6503ff65
fc209bfc209b
fc109c09d03e
f64fc609c03f
09c03ef61fc2
f64fc2fc109b
fd2071fc309c
0aafff0040a6
0040a9f59001
f570050a6fff
0030a6f5d003
f58005ffef59
f5a005f5a001
f59003fff0a7
ffef5af5a000
074f88077074
078077078076
f88f8a078076
074f8707a073
f8a07c075f89
f89f8cf8c077
f8d078f87f8c
fa905d079f89
fbff69f68044
04309a096fbd
13a077ec6f89
ec8f8bec8f89
09afbdf69045
fbbf66f69043
098fbc099fbb
046099045098
03cf64fc709e
fc309df63fc4
fc509d03bf65
f65fc4f65fc6
03ff6509d03b
03df6409d03a
09a03cfc809e
f89fd60a103c
0a9ffeffdf5b
f5a005f59005
0a7ffe0a9ffa
0060a50aaffb
ffbf5bffdf5a
0030a8ffaf56
0a6ffaffbf5b
ffef590070a6
f84f8d079074
072f83f87f8c
f88f8f078074
074f86079074
f8f07d07a072
f84f8ef87f8b
079076079073
fa5faa07a072
fbef6a099fbb
fbcf69097fbc
13b075ec6f8d
ec5f8bec7f8c
09afb9fbaf6a
097fbbf68049
098fbbfbbf69
04509af6b049
fc809efc609b
03af6503bf65
039f66f64fc6
09f03afc909d
03af63fc909f
f62fc903cf64
fc50a003af63
f8bfd50a2038
0080abf57007
ff8f580a8ff9
0060a8f58004
ffbf590090a9
ffbf580090a8
0a6ffaf5a008
ff9f5a0a7ffa
f5a00500a0a9
f8e07cf85f8d
f84f8ef8d07d
071f84074f85
f9007c071f87
073f8707b070
07c073079073
070f85f85f8f
055fa407b06f
04b09904a09a
04a099fb7f6a
13c071ec6f8f
ec4f8eec6f92
049099046097
f69048097fb7
f6804804b097
fb7f67fb8f6c
fc909e09f03a
fc509c09d03a
0a003903bf64
fc909ff62fc8
09e039036f61
f63fc809f03c
fc909ff63fc7
02bf8bf63fc9
f5900b0a8ff5
0aaff7ff6f5a
f5800700a0a7
0a8ff60080a8
ff9f5b0090a5
0aaff50a8ffb
f5900a0a9ff7
0a8ff70070a7
071f8407c071
f83f8e070f85
06ff8607b072
07d071071f85
f9007f071f83
07b07207b071
f9007c071f83
fac05ef9307d
04b09bfb6f6d
fb6f6b09afb6
13b06eec4f91
ec3f94ec4f93
fb8f6b095fb8
f6b04a04a095
094fb7049098
04909804a099
037f62035f63
034f63fcb09d
09e037fcb09e
fca09cfc909d
037f63fc809f
09e038f62fcb
036f61f64fc9
077027039f61
f5900b0a6ff5
0a9ff50a7ff6
ff7f5af5a009
00d0a8ff8f5b
f5a00af5a00c
00b0a7f5900b
f5900bf5a009
0a7ff70090a8
f9007ef9007e
07d06ef83f90
07d06f070f86
07d06e070f85
f87f9306ef82
070f82071f83
07d06f07f071
fa1fae06ff82
04b095fb5f6a
fb7f68fb6f6a
13e06cec3f95
ec0f97ec3f96
04a09604a096
04b095097fb7
048097fb5f69
f6a04cfb6f6b
036f63036f61
034f62036f60
fcc0a1f63fcb
f61fcdf61fcc
09e035fcc09f
036f64034f62
fc909ef62fcc
02bf88fcf09f
0a9ff700b0a9
0a7ff6f5b00a
f5b009f5a00b
f5900c0a7ff5
0a8ff5ff4f59
0a8ff400c0a6
f5800df5900a
f5900ef5c00d
f9208007f06d
06ef8306df82
f80f93f82f92
f9307f070f83
f81f9307f06f
06df82f9107e
f9207b08206e
fae06108106d
fb7f6b097fb7
f6c04bf6c04d
13e069ec5f9a
ec2f98ec1f99
f6b04cf6b04c
fb2f6a04c094
095fb4fb2f6c
fb2f6a094fb5
0a00340a0035
09e03409f034
0a0034f63fcc
036f61f62fcc
035f64fcc09f
f62fcf09f032
09f035034f5f
079026f61fcb
00e0abf5700f
0a6ff400e0a7
f5a00ef5a00e
f5b00df5900b
f5a00c00d0a6
ff3f5a0a9ff3
f5800eff6f5b
f5900dff2f5b
06df8206df82
07e06df94081
f7ff9508206c
f9407f08106c
f93081f9307f
f92080f82f92
f9207ff82f96
05d05208206e
fb3f6e095fb3
095fb4fb4f68
140066ec3f9b
ec2f9bec1f9a
f6d04ffb3f6c
096fb4f6d04c
f6a04cf6d04e
095fb1f6b04c
fcd09e033f61
fcc09f033f61
f61fcdf63fcd
033f5ff61fcf
fce0a2f63fcd
030f62031f61
09f0320a0035
fdb076fd009f
ff2f5b0a7ff0
0100a60110a7
ff1f59ff0f59
ff1f58ff3f59
f5a010f58011
0a6ff0ff3f5a
ff3f5800f0a6
ff1f5a00f0a6
08206df94080
08206b069f7f
08006cf96082
f9507e08106a
08006f08106c
f7ef9406ff81
f80f95f94080
fa0fb0f83f94
f6e04ef6c050
fb2f6c094fb2
142065ec0f9d
ec1f9dec1f9b
fb3f6cf6c04f
04e092f6d04d
04c096faff6d
f6c04e04d097
0a0033031f60
fcf09ff60fce
09e03409f033
fcf09ff62fcc
09e033033f61
032f620a2031
0a0032fce0a1
079027fd00a1
0120ab0a9ff1
00f0a9ff1f5a
ff0f590a4fef
0100a9f5a00d
0100a90a8ff0
feef5a0a5ff2
f5901100f0a8
f5b00fff0f59
06bf7f08106c
f82f99f97081
f7ff97f81f96
06bf8206cf7e
f98084f80f97
f7ff98f96080
06bf81083069
04dfa006ff80
fb4f6cfb2f6a
093fb304f093
141062ec1f9e
ec1f9dec1f9d
fb1f6cfb0f6c
fb2f6dfb0f6c
f6c04e095fb3
f6c04ef6d04f
f5ffd1032f5f
fce0a1fce0a0
09e031f63fcf
f61fcf033f62
fce0a1030f5f
031f5ff61fcf
0a2031fd109f
076023fd20a0
f5a011f5a011
f59010f59014
0a6ff2f5a011
f5a011ff1f59
feff590100a8
0a7ff1f5a00e
f5a010f5b012
feef590100a6
f96080069f7e
08106b081068
08106b08306a
069f8006cf80
f9808108206a
f9708306af7f
f7ff9706af7e
fae06108106a
097fb2050092
f6c04ff6c050
13f063ec0f9e
ebffa0ec2f9f
092fb1fb0f6b
050092faef6c
04d094093faf
f6e04f091faf
0a002f0a002f
0a2031030f5f
fd00a2031f61
fcf0a2fd209f
0a0033f61fcf
f62fcffd00a0
02ff5dfce0a3
079025033f5e
feff5df5c010
0100a60130a7
f58010feef58
f5c012f5a012
fedf590110a5
feff5cfedf5a
0120a80a7ff0
0150a90a9fee
06af7ff95081
f7df96f7df95
069f7e06cf7e
08506a069f7f
06af81f80f97
08406af98082
f7df9706bf7e
06204d085069
095fb2050095
faef70f6f053
13f05eebefa4
ec0fa3ec0fa4
092faf050094
052094053092
095fb0090faf
04e091093fb0
fcf0a1030f60
02ff5efd209f
02ef62f62fd3
032f5ffd10a1
f5ffd40a102f
0a00310a102f
fcf0a2f60fd2
07902102ff60
0a8ff10120a7
0140a7ff0f5b
f5c014fedf58
0a7fed0130a6
feef5bfecf59
0a7ff00110a4
0a7feff58013
feef5bf5a012
f7df99082069
08406b06af7e
06af7ef7ff96
08406908406a
083069f7df9a
f7df98f98082
f9708306af7d
06204f08606a
054096052093
f6f051052095
14205bebefa6
ebefa3ebffa5
fb1f6cfaef6e
f6d056fb1f6f
f6d04e094faf
fb0f6df6f052
f5ffd3f5efd2
0a102dfd20a2
02cf600a002f
02df5ff60fd5
f61fd4fd20a2
02ef5efd40a1
0a2030f5efd3
fde07b0a102f
fecf5dfecf59
feef59f5a013
f5c014f5c013
0140a70a7fed
fecf5b0140a8
febf5bf5a015
0140a80a8fee
0a6fedfecf5d
087067067f7e
08006b069f7b
f98085f80f96
f7df9706af7d
f7df9af7bf98
f7df98f7df98
f7cf98f7df9b
064052f9b085
054093092fb0
053091faef6f
14105debffa8
ebdfa8ebefa6
f6d053092fac
f73051fb0f6c
faef6ff6f052
f6f053052092
0a002dfd30a3
fd20a002ef5f
02cf5f0a202e
0a102f02cf5f
0a002efd50a1
fd40a30a102a
02ff6002df60
079021f61fd3
febf5c0160a6
fedf580130a9
f580150a8fee
0140a60a7fea
0170a7f5b015
fedf5a0a7fec
0130a80a9fec
0140a30a6fe9
069f7bf99083
f96084084066
068f7cf7cf9a
08206a084068
f98084f7bf98
065f7df7df98
083066084068
f9ffb3f9b084
093fae05508f
053092092fae
14205aebefa6
ec0fa7ebefa7
092fae054092
facf70054090
051091f6f055
fabf71f6f053
02af60f5ffd5
0a502dfd60a0
fd50a109f02c
02bf6002ef60
0a002e0a402e
0a302e02bf5e
fd50a2fd10a3
f87fdf0a402d
0130a7fecf59
0a8fecf5a017
0a8fecfedf59
f5c015f5b014
f5a014febf5c
0160a6feaf59
f5a016f58015
fe8f5a0a7fec
f99084f7df98
068f7cf7af9a
f99083f98085
f9a084f9a085
f7df9b084067
f9a085084066
085067f9b084
04cf9e087066
055095faef6d
f70052090fab
145056ebefa9
ebdfaaec0fa7
091fae093fae
051092055092
052091056090
f6f052facf70
fd40a402df5f
02bf5d0a202c
0a102e0a302e
f60fd5fd609f
02df61f61fd5
f5ffd50a102b
02bf620a302c
f88fe00a402c
f5b017f5a015
fecf5b0160a8
febf5bfebf5b
0150a70a5fe9
0190a70150a6
f5a0160170a8
0a6fe9f59016
fe8f5bf5d016
087064082067
f7cf9df99084
f9a085f9b086
066f7e087065
064f7df9b084
068f7bf99084
068f7df7ef9b
fb3062087066
05609105408f
053094faff6e
144057ebcfa9
ebbfacebdfac
054091f6e053
f6f054fabf6e
091fb0f70053
f71055f70054
02cf61fd60a3
f5bfd7f5ffd7
02af5d0a302d
fd30a1029f60
0a102a0a402c
02bf60f5ffd3
0a302b0a202c
f88fe1fd70a2
f5b0170a7fec
0a5fea0140a6
0170a5f5c017
0140a50a8fea
febf590a4fe8
fe9f5d0180a6
0180a60180a5
0a6fec0170a6
f9b086085065
067f7df9c083
085065f7cf9a
067f7cf9a087
f7bf9bf7af9b
086064f9c083
066f7c065f7a
f9cfb5f7ef9a
02a0a202e0a2
02d0a20a1fd6
f5c11f0a5ee0
0a8ee10a9ee0
fd9f5c0a1fd2
0a2fd70a2fd3
0a3fd402a0a1
0a5fd702a0a2
fd4f600a2fd5
0a2fd6fd5f60
0a3fd602c0a3
f6002e02b0a3
f5d02c0a0fd8
f6102c0a3fd5
fd3f5ef6002b
07afe3fd3f60
0290a10a4fd5
fd7f5f02b0a2
fd7f5f02c0a5
02b0a40a3fd9
0a2fd6fd6f5e
f5f02efd7f5e
0a1fd4f5f02b
0a3fd50a0fd1
f5d02b02b0a3
f5f02e02d0a4
f6002dfd4f60
f6302b0a2fd7
f6002ff5d02b
0a5fd5f5d02a
fd6f5f0a6fd4
f88023f5f031
03409e09efce
09efcefcef62
f6712809bed5
09ced8099ed6
09efcdf63033
f620310340a2
0a3fcc03109f
f62034f61034
fcff62f5f037
fcdf62f62032
f6202ffcdf5f
0320a009efcf
f5d03203509e
f6203203809e
0360a1f60034
076fdbf63035
09efccfccf62
f5e03103209f
fcff5f09dfcd
0a1fd0f61036
0300a10360a1
fd1f5ef61030
fd1f63fcdf60
0a3fcffcef61
0320a20a0fd0
f61034fcff62
fcff600a0fcf
fcff61f5e034
f6103403309b
fd3f5e0a0fca
0a0fcefcdf62
02507603909f
03e0a1f6203b
fc7f63fcbf63
f7412e08fed0
08ced008ced1
f66037fc7f65
03a09cfc6f61
fc7f63fc6f64
fc8f61fc5f68
03d09e0a0fc2
09cfc809cfc7
09ffc609ffc7
03a09df63039
0a1fc703a09c
f6203afc5f63
03909f09cfc7
075fd703b0a0
03c09d03d09e
09efc903b0a0
fc7f6209dfc7
f6303cfc6f66
0a1fc503c09f
09bfc609ffc7
09dfc7f6303c
03c09ff6303f
03a09afc6f63
f6103d03a09f
09efc509afc7
fc6f64fc6f64
09bfcafc8f61
f6303903a09e
09afc5f64039
076fd6f6403c
fbbf64099fbf
04109cfc0f68
f7f13607cec7
07deca07eecb
f68042f66042
09bfbc09bfc0
f63040f66044
04009df66040
f68042097fc1
04309904209c
04209bf64044
09bfc0f64044
099fc2f65043
04409a03f09e
fc1f6809dfbe
03207504209b
f6504104009b
04309b09bfc0
fc1f65fbcf6a
04009f03f09c
09cfc1099fbf
fc1f66fbff69
fc0f65f6b03f
09bfc109bfc0
09efc0f63043
04209909bfbe
09afbef66042
09afc104209d
03f09c043099
09cfbdf65041
09bfc309bfbe
074fd203f098
04709a096fb8
f6b046f69049
f8f13c070ec7
071ec5072ec4
046098fbbf69
f69044096fb5
049097048097
049099f6904c
04c097fb8f67
048098f68044
f6a046f6904c
f6b048fb9f6b
096fb9f69045
097fb5fb9f66
f69047096fbb
074fcc04a097
f6a048047098
09bfb9047096
f67047f6904b
fb6f6bfb8f6b
f66047049099
fb8f64f68045
fb7f69098fb8
f6b04604809b
097fb6047096
046093098fb5
fbbf6704b09b
fbaf6b096fbb
fb7f6c098fb8
fb9f67fbbf68
04909704609a
037075f68048
fb5f6df6f04b
f6904ff6d04f
f9b143066ec0
065ec4064ec1
fb2f70fb2f6a
04f09604f094
f6b04cf6b04e
fb2f6d096fb1
fb5f6f04e093
fb6f6df6c04e
fb3f6e04c096
04d093f6b050
095fb5f6c050
fb3f6804e091
095fb504c096
03b06d094fb2
f6d04e096fb2
f6b04e093fb3
04e095094fb6
04c09604d096
f6f04f093fb4
04d09304c093
fb5f68fb3f6d
fb3f6cf6a04e
097fb3092fb1
05109704f096
04c093fb1f6d
fb4f6a04e093
091fb6f6f04b
095fb3fb2f69
091fb3fb3f6e
071fc7f6e04f
faef72050091
056092fadf6e
faa14305eebe
058ebd059ebf
fabf6ff70053
053091095fae
f6f051094fad
f72052054091
090facfacf6e
fadf6ef71056
fadf70091fb0
f6f052091fb0
facf70f71052
091fad055092
fb0f70fb0f6e
04106efaff6c
055096fadf6e
090facf70054
faef6d092faf
f6c054056092
f6f056f70052
f6f053091fb0
faff6afadf6e
faff6f053091
052090facf6f
fadf71f74055
053092091fad
090faf055091
f6e054fb1f6f
f6e054091fab
092fadfaaf70
06dfc3094fad
08efaaf74056
08dfa805908e
fb414804cebc
04eebb04cebb
f7305905808c
fa6f6f08dfa8
090fa7fabf70
facf73fa9f72
f7105af71059
08cfa6fabf72
05808e05708f
f7305908efa8
05708ffa8f6f
091fa705908a
08efa508efa7
f9504208ffac
fa9f75090fa9
f71059f7105a
05708ff73059
f7005a05a090
090faa08efa8
f73055fa9f73
05509005908f
fa9f73090fa9
f70059fabf72
f7105505a08e
fa9f71fabf72
05808ef73058
faaf7508ffa9
faaf72090fa5
fa9f72fa9f75
06dfbef7205a
08ffa5fa6f73
f7305ef7505b
fba148043eba
043eb7047eb8
05c08c08bfa7
f7605df7905a
fa4f7308cfa5
f7505f05d08f
08dfa8fa7f73
f7605afa3f74
08cfa605c08e
08cfa7f7805d
08ffa408ffa6
05808afa4f74
08afa408bfa6
f98045f7605c
f7705efa5f73
05c08e08bfa4
08dfa6f75061
fa4f76fa5f78
f7305cf7305c
05a08c08efa4
fa3f75fa4f74
05d08e05c08d
05c08f08efa4
08ffa7f7405d
05808af7305e
f7505d08ffa6
08cfa808efa3
f7605908ffa5
fa5f7305b08e
06afba08dfa4
06408af7705f
08cfa206108b
fc314a03beb8
03beb403feb6
087fa308afa5
f7605ffa2f76
fa2f7608afa0
fa1f7808dfa2
08bfa1f7705e
f9ef7906108b
f9ef7606008a
fa2f78fa4f76
087fa3f75061
05f088061088
088f9f05f08b
04506908bfa2
f78060f78060
088fa3f7805f
f76062f77060
fa3f78fa3f77
05e08d06008b
06008af78060
064089fa2f79
f7906106308b
08bfa408cfa3
089fa5f76060
f7605f08bfa0
088fa1fa5f76
05f08d060089
f7605ef7605d
fa1f76fa2f77
048069f77062
fa1f7b064088
fa0f78087f9f
fcb14c033eb7
034eb5033eb5
f9ef78f9ff7a
f79061087f9e
f78064f9ef79
f9ff78088f9e
063085f9ff77
065088f79062
f7a063062087
088f9d064087
f9df7b088f9f
f79062089f9d
087f9df9ff79
fb9f9a061086
06608af9df78
06308a089f9f
f9af79f9ff7b
065089f9bf7a
088f9ff7a064
fa1f79f7a061
f7a064088f9d
f9df78f9ef7a
087f9af78064
f9bf7bf9df76
f9ef7bf9ef78
f9ef79f79061
063089086f9b
064085066086
f79063f9ef7a
066fb8065085
f9bf7c068084
f7b065085f9c
fd214c02deb5
02deb402eeb5
f7c069086f99
f9df7d065085
f7d066085f9d
087f99f9cf7d
f9bf7df9bf78
f7c067f9bf7d
085f9c086f9a
067088065087
065087f7a066
086f9af7b065
066089f7b065
064fb5084f98
f7b067087f99
f7a064f7a066
f9df7b066086
f7b069f7a066
066085083f9c
086f9cf79065
087f9bf9af7a
f7c062085f99
f9af7c086f9c
f9bf7a067088
f9af7df9af7a
f7b063f7e065
f9af7bf9cf79
064084066084
064086f9df7e
fb5f9af7d065
086f9b067084
f7e06af9bf7d
fd914b029eb4
027eb3026eb5
f7d06bf96f7c
f7c066f99f7d
f97f80f7d065
f96f7cf99f7c
f7c06b082f97
083f97067081
068083068083
068084068084
067085f7c065
06a084080f97
068083f7f067
fb1fa0083f99
066085f7d066
f7e065085f98
f7e067068084
f7c067f99f7d
f80067f9bf7d
f7e069f7a06a
f7e068f99f7b
f7f068f9af7d
f7c069066082
f99f7e086f98
f80067f7a067
080f97f7e067
f99f7df99f7b
069081f97f7b
081f97f98f7c
063fb3f9cf7e
