0a800bff60a7
ff50a5f59ff9
f1ff0c0e00fb
0e00fa0df0fd
f59ff90a800a
ff80a600bf57
0a600a007f5a
0a500aff50a7
0a500d00ef59
0a6009ff80a6
ff80ac0a6007
0a800a0a9008
f58ff90a800b
00af5a008f58
0a6009ff30a8
f84ffa0a500b
008f59f59ff6
f57ff7ffa0a8
ff70ac0a8009
f59ff6f56ff9
0a600bf5aff8
00cf580a900a
ff50a6ff40a9
f5aff900bf56
f59ff8009f5b
f58ff50a9007
ff80a8008f59
f58ff70a5009
0a700b0a8008
f5aff900bf5c
ff50a900af5b
008f8200af5b
ffd0aaffe0a8
003f5affd0a9
f16f100ea0ef
0eb0f00ec0ee
0a7ffe003f57
0ab004f5cffe
0a7002f59000
ffd0a8003f58
ffe0a6f5affd
fff0a60000a6
005f59001f5c
0a70010a4003
f59fff003f5b
0a9003f59ffd
002f5bffe0a7
001081fff0a9
fff0a80a5001
0010abf58fff
f5cfff001f56
0a70020aa001
ffdf58001f59
004f590a9001
f59fff0a6005
001f59003f5a
003f57000f56
f5cfff001f58
002f59f5a000
f54ffef57ffc
f58fff0a8002
0aa006005f58
f5b000002f59
00007d0a7002
0040a5ff9f5b
ff7f58f59007
f0cf1b0f20e3
0f70e50f50e5
0080a80030a8
f59008f5b009
ffaf560060a7
0a9ffb0060a5
f5a0060060a4
ffaf5bffcf57
f5700af57007
ffaf5bf5b005
0060aa0090a6
ffbf5a0070a7
0aaffcf59006
00207b0a8ffa
ff9f570060ac
ff9f5bf5a006
0aaffbff6f56
0a9ff9f58007
0a9ffaf5a006
0070a90090a8
ff9f58ffbf57
0030a80aaffa
ffaf5cff8f5d
0060a7f59007
0060a7ffbf58
f5700900a0a8
0a5ff80a9ff9
f5c009ffdf5b
0a6ff8f58006
ff9f830a5ffb
0a4ff1f5b00f
ff4f5800e0a7
f02f291030da
1000db0ff0d6
f5800f00d0a8
0a9ff00120a7
ff2f5a0100a8
f59010ff3f5a
0a7ff400e0a8
f5b00f00d0aa
00e0aa0a7ff3
0a7ff20a8fef
f5400ff5a00e
ff5f5e00e0a8
f5a00e0a6ff4
f8300dff3f59
ff1f5a0a6ff8
0a9ff60a7ff1
f5b0120a8ff2
00c0a8ff4f53
ff1f5af5800f
ff4f5a0a9ff3
f570100a7ff6
ff3f5a0a7ff2
feff5bff3f5a
0a8ff2f5900e
0a7ff0ff4f5b
ff1f58ff2f55
f5a00ff5e013
00d0a900d0a7
f5b00f00b0a8
ff5f840a6ff4
0130a90a7fec
0a5fedfecf5d
ef5f3510c0cd
1090d01090cd
0a8feb0aafec
0180a80150a4
0140a6feaf5a
0a8febfeaf59
f59015fecf5a
fedf590a8ff0
fecf5d0a7fee
0160a80a5fe9
0a8feffedf5b
fecf5a0a8fed
0a8feb0a6fed
01207cfeaf5e
f570170140a6
f5b0170160ac
f5c018feff59
fedf5b0a6fe8
fedf5af5c014
0a6febfecf5a
f5f014fedf5a
f580150a4feb
f5d017febf5d
fedf5e0130a8
0160aa0a7feb
0150a80a6fe9
0a4fecf5c019
fedf5e0160aa
0a8fecfe9f5b
ff3f850a8ff0
01d0a6f5e019
f5801e01b0a5
ef1f3b1100c4
1120c31130c2
f5c01a0a5fe8
fe6f5b01a0a4
fe5f5bf5b01c
f5b01cfe4f5c
fe4f5cfe5f5b
f5c01e01b0a3
fe5f5b0180a7
01b0a2fe3f59
f5a01e01e0a9
01d0a8fe4f5a
f5a01ef5d01c
07ffecf5b019
fe5f590a6fe4
fe6f5c01d0a5
fe6f5d0180a5
01a0a50a4fe1
0a6fe4f5a01e
fe7f5ffe7f59
0a4fe8f5d01d
fe6f590190a6
01b0a7fe4f5b
f5e01cf5c01b
0a7fe6f5a01b
f5c01bfe5f5c
f5801cf5e01b
01c0a5f5d01b
0a3fe40a6fe8
01507bf5f01c
0a6fdc0a3fd7
f5e0250a3fd8
ee5f5211c0af
11c0b211f0af
0a3fddfdaf5f
fdbf5d0a5fdc
fd9f5f0260a2
fd9f5f0280a0
fd9f5ff5c027
f5f0260a5fdb
0280a40250a2
fd5f5cf5f027
0a3fdcfd9f5f
fdaf5e0250a4
f5c029f5c029
01c07bfd8f5b
f60027fd9f5f
0280a4fdcf5f
0a2fdc0a0fdc
0a4fd8f5e026
0270a40280a3
0a4fdb0a1fda
0260a6fdbf5f
0270a50a4fd8
fdbf610a4fda
0a5fd7fdaf60
0a4fdaf5d027
f5e0270270a4
0260a60a4fdb
0270a4f60028
f5a02af5f027
f8601bf5f026
fd6f5ffd4f5e
fd6f61fd5f5b
eddf5a1240a8
1250a91230a8
fd5f60fd5f5f
fd5f60fd6f60
fd6f5d0280a1
02d0a409ffd6
fd5f620a1fd3
0a4fd0fd7f5e
fd5f60f5e02c
fd5f5d02d0a0
0a4fd5f6002a
fd7f60f6002c
f5d02c02c0a2
021079fd7f60
fd6f600290a4
0300a2fd4f5d
02d0a1fd4f5f
0a1fd802d0a3
0a1fd60a2fd6
fd7f60fd5f61
0a1fd4fd5f5d
02a09ff5f02d
f5e02df5d02d
0a1fd4f5d029
02e0a20a1fd6
0a1fd8fd5f5d
02b0a3f6102f
0a5fd702d0a3
fd6f5df5d02c
079fdff6002c
fd1f6209efce
fd0f5ff60032
edaf6012609d
12609e1270a0
f5f032fd0f60
fd1f5e0a1fcf
fd1f60fd1f62
fd1f61fcff5f
0a0fd2f5f031
0a2fd3f5f034
f5f0300320a0
f6003002e09f
0330a20a1fd1
0a2fd202f0a2
0a3fd1fd1f60
02507803209e
fd2f62fd0f60
0300a3fd2f61
0a1fd3fcef60
fd2f5e09ffd1
f600310a0fd0
fd2f5ffd1f61
0340a00a0fd0
0310a2f61030
fd1f63fd1f5f
02e09e0360a4
f61030fd1f5c
0a0fcef6002e
f62030f60030
0310a0f61032
0a1fd00a1fd3
079fdafd2f60
0a1fd003409e
0340a0fcaf5f
ed4f6c12c097
12809912b099
03309efcdf5f
f5f031fcaf63
f62035fcaf62
03709bfcaf63
09dfcdfccf62
0350a1f62032
0340a2f63036
f610350350a0
09ffcb0a2fcc
fcdf62fcef61
f620370360a1
077fdbf63035
0a1fce03409e
f6203509efce
fccf64fcaf60
f64036fccf62
f610360a2fcd
fcff60f60035
0a1fcd0350a1
09ffcd0370a1
09efcd03609d
0330a10a1fcd
09ffce0a0fcd
0a1fccfcef61
fc8f620350a1
f60037fcff62
0360a309ffca
f8802a0a3fcd
f6503903b09e
fc9f6403a09c
ecff7212f091
12f08e12e090
f6403a03a0a0
09efcbf62037
fc8f6203709e
fc7f6309ffc8
f64039fc5f62
09efc703b0a0
09ffc603709f
fc7f6409efc6
03909d03909c
03809f09dfc5
fc6f62f63038
fd6f8efc6f63
03a09efc7f64
fc8f630a0fc8
03a09d09cfc8
03a09ef6303a
0a0fca03809e
03709f09ffc7
03809ef61037
fc5f6409cfc9
fc7f6209dfcb
03809cfc7f62
fc6f650360a0
09dfc7f64039
09efc6fc7f61
03c09efc7f63
f61038f65039
077fd5f64039
09cfc6fc5f65
09dfc103c09e
ecef79131087
134087132088
09afc409ffc3
09afc503d09c
03c09b09efc4
f6303c03c09a
f6203efc3f65
09cfc2f6503d
09ffc7f6503c
fc3f6603c09c
f6503cfc3f64
fc7f6703d09b
f6403c09efc7
f8d02cfc6f64
fc3f6609dfc5
fc5f6209afc4
fc5f66fc2f66
fc3f64f6103d
03a09c03d09d
fc5f65f6603c
03b09d09efc6
03c09cfc5f63
03e09cf6803f
fc3f6503c09d
03e09f09cfc3
03d09c09dfc2
09bfc303d0a0
f6403d09ffc3
03d09a03a09e
077fd20a1fc5
09dfc104209c
fc1f6609cfbf
ecaf80134083
13608113507f
f6404109afc0
fc0f68fc3f64
09afc203f09a
fbef6804209b
03e09a09afc3
04209b043099
fc3f65f65041
fc2f6609cfc0
fbef6409bfc0
04309efbff67
04209cfc1f67
076fd2f67041
04309d09bfc1
fc0f64fc2f66
fbff67fbef65
03f09903f09a
09afc1f65041
09cfc309cfc2
03f09ef6403f
f66040f65041
f6403ffbff67
fc0f6704209a
09cfc304009a
09bfc103e09d
09afc0f68040
fc1f68f69042
f64040f67040
f8c033f68040
fbff69fbcf69
f68043fbef66
ecaf88137077
13807b13907a
fbdf68f65045
f6a044045098
09afbef69045
fc0f66fbdf67
099fbe04509c
099fbc09bfbe
f6904509bfbb
099fbe099fbe
fbcf67f69041
fbbf6909bfbc
04609b099fbe
f8c032045099
09bfbffbdf66
04709af6a046
fbff69fbcf66
099fbcfbcf67
fbef69f69046
09afbdfbff66
f67044fbef69
04109c04609b
fbcf68097fbd
fbcf68fbdf67
09afbefbff67
04209904309a
044099043098
04809b09dfbc
042099fbff67
032073fc2f66
099fbc097fb9
04709a042098
ec7f8c139077
13a074139074
04509b044098
097fbb098fba
f67046f67046
f6804804609a
098fbb097fbc
047099fbaf68
f67045047098
097fb9f68045
049098044098
04709af69049
f68046fbcf68
f90036098fba
f66045fbaf67
f68047f6a045
098fbdf69047
097fbb09dfba
046099097fba
098fbf097fbe
fbcf69fbbf67
045099047098
fb9f6a046099
fbaf6809bfbb
046099f68048
f66045097fbb
fbbf69f68048
099fbbfbcf68
f6a048099fbc
034070048099
09afb9fb9f6a
fbaf68f69049
ec5f9113d070
13a06f13b06f
049099099fb7
fb8f6dfbaf6b
04a097f6904c
097fb8f6c049
097fbafb7f69
098fb9f69049
098fba048099
048099fb9f69
fb7f69096fb9
04809704a094
f6904604b097
070fcb04b097
097fba094fb9
097fbcfb8f6b
f6a04afb8f69
f68049f69047
fb9f6904a098
04909804a097
f69048f69048
fb8f6b04a097
04a098f6a047
047097fb8f69
047099048096
f6a04a049099
fb7f6b097fb9
049096fb9f6a
f6a04bfb6f69
f8e037fb8f6b
f6a04b096fb9
fb7f6b049095
ec4f9413e069
13d06b13c06b
f6c04d095fb5
f6a04bf6a04c
f6b04cf6b04b
fb8f6a099fb6
04a09904b098
049095fb6f6a
096fb7095fb6
fb6f6afb5f6b
f6804bf6a04c
04b098f6c04a
fb6f6af6a049
f8f038098fb6
097fb9096fb7
097fb6fb7f6b
099fb7095fb7
fb6f67fb6f69
093fb5097fb8
04b097f6a04b
097fb5f6a04b
098fb4f6e049
fb5f6c04e097
fb3f6b04c098
095fb7fb4f6c
f6a04cf6904b
04a097f6c049
049094097fb4
095fb6fb7f6a
f9003804e096
fb6f6d04e094
f6904d04c097
ec0f9c13e068
140067140069
04e096094fb2
097fb6fb1f6e
095fb504e097
fb3f6d04f094
095fb8096fb4
f6b04b04d096
f6e04f095fb6
04d095096fb4
04d097097fb8
04b096fb4f6a
fb2f6b04d095
f9203a096fb5
094fb4fb4f6c
fb3f70f6d04e
f6a04f04b093
095fb504f094
094fb4fb6f6b
04e09704b095
04b09504b097
fb4f6dfb6f6b
04e094094fb5
f6c04f04f097
096fb3fb4f6f
04c097fb4f6f
04c09804f094
04d09404f093
094fb3fb5f6c
070fc6097fb3
fb5f6cf6a050
04d092fb1f6d
ec0f9d140060
140063141063
fb1f6d092fb0
094fb004d095
04c09404f096
fb5f6cf6d04f
04e09704f091
f6c04f094fb2
fb1f6ffb4f6b
04e094094fb1
f6e04f094fb2
f6d04ff6c04d
f6c051f6b04f
f9103bf6d04c
094fb4f6c051
04c09404f094
f6b052093fb0
04f09404f094
fb2f6f04e091
f6d050fb3f6c
fb2f6c04e093
04d095f6e04f
04f096fb3f6e
f6a04f096fb3
faff6dfb1f6d
04f093fb3f6b
fb3f6f04f093
f6e051fb4f6d
f6c04e094fb1
03c06e097fb2
095fb0f6c050
fb1f6ef6f051
ebffa214205f
13f06014205f
fadf6e04f093
faff6e052092
f6d050051094
095fb2095fb0
092fb1094fb0
093faf094faf
f6e04ffb3f6e
094fb1fb1f6e
092fb2093fb0
fb3f6d095fb0
04f093fb1f6c
f9103dfb0f6b
04f097050091
04f094fb1f69
f70050050095
f6d04ff6c04d
fb2f6dfaff6d
093faf093fb2
fb1f6d093faf
050093050093
095fae091fb1
fb1f6ff6e051
092fb2096fb0
f6e051094fb1
094fb3f6f050
095fb1fb2f6c
f6b05104d096
03d06ef70050
fb0f6e092fae
fadf6ff6d053
ebefa314405b
14405e14405c
faff6f094fb1
f72051f6e052
faef6e094faf
050094f6f052
fb1f6e053093
faff6c092fb0
095fb2094fae
051093091fae
faef6ffb0f6e
fb0f70fb1f6c
04f092f6d052
f9403c050094
f6f053f6e054
04f091094fb2
faff6f094faf
092fae094faf
052094053095
054092091fad
054094092fb0
f70052faef6e
096faefb0f6b
f6e053095fb3
091fb1093faf
facf6ff6e051
050094fadf6e
092fb0054095
093fb0f70054
f9303efb1f6d
f6f054f6e054
092fadf70052
ebefa814305a
14605a14405b
faef6ffaef6e
092fae093fb0
f6f052050092
f70053faef70
f6e054f6f055
f6f053f70052
05009308ffad
f6c055f70052
f6e056f71052
fb2f70094fb1
092faff6f056
fc3f94f70053
093faff6e051
091fae091fb1
054094091fab
f6d050faef6d
faef70fadf70
053091f71050
fb0f6ffacf6e
094fadf6d053
090faef70052
fadf6ff6f055
092fadfadf6d
093fac091faf
051092096fad
053093092fb0
051095096fae
03e06e093fab
faff6dfacf6f
fadf6d053092
ebffa9144057
145058143057
f70056fabf6f
f70052f6f053
053092054092
092fab090fae
faef6f055091
055093f71054
054091054091
08ffac091fae
091fae056091
095fab054092
055092092faa
f93041f6f054
fadf72054091
facf70055091
f6f056053094
054091090fab
facf6f092fac
05409408dfac
05508ffadf72
092fad05508f
056092093fac
f70054054093
fadf71fadf71
090fadf70053
f6f058fabf70
091faef6f052
05609105408f
f9503f095fad
092fae090fae
faaf70f70056
ebcfac144054
142053144053
facf6ef6f056
facf6ef70055
facf6ff70055
facf70090fac
fadf75faef6f
05309305708e
faef72092faf
054093055091
f6e056f71056
f70056f6e053
f71057f71057
06cfc0092fa8
fadf71057092
f72054055092
05509105808f
f6f056091fad
facf72f72057
f6f05405608e
faaf70052090
057093f71053
f73055054092
f6f057facf6e
08efabf6f054
f71057faef6e
f71057f71054
090faefabf70
056091f70054
f94040095fac
090fac058090
05508f059091
ebbfaf145054
145053144055
f7205505508f
090faaf70055
f6e054f74055
faaf70fadf6e
f71057090faa
f72055f6f058
faaf72faaf70
f71056f71056
f70057fabf71
090fac05608f
f71055facf70
04306c058091
08dfaf055091
f72054054090
f7105905408f
f6e058facf71
f70059fa8f70
f7005505708f
056091090fac
054092057090
08ffab091fad
facf71058091
055092057093
057092f70054
092faafadf70
05508e05708f
054090fabf71
fc1f93092faa
0a80010aa000
001f5b002f57
f130ea0eef17
0eef140f3f15
000f58f5b000
ffe0a5002f58
ffe0a7ffd0a5
0a80030a8002
ffff58ffff58
ffd0a9fff0a9
0a9005f5a001
f560010000a8
f58002ffd0a5
fff0a8f5a003
f59fff001f5a
f82fff0010a9
0a40000a6000
0a9004003f5c
0aa002002f5e
0a90050a5005
000f5c0a8002
f58000004f5a
0a6001001f59
ffc0a80a8001
f58ffff5a001
ffb0a9fff0a5
ffe0abfff0a7
0000aa0a8001
004f5d002f55
f5affd0020a7
003f59fff0a9
001f830a7001
ff9f5a0060aa
f5b0080070a9
f190f60e3f07
0e2f090e3f0b
0a8ffb0070a4
0050a7f5a008
0a9ff80070a8
f590060a9ffa
f580090060a8
0aaff80a7ffa
ffaf580a7ffe
0060a7f5a00a
0a4ffa0aaffa
0070a7f59005
0a8ffaff9f5a
07fffc0a7ffb
0030a90070a6
0070a8ffaf5a
0070a7ff8f5c
ffaf5aff7f59
0070a9ffcf55
f580080a8ff9
f580060a7ff9
ffbf5bffaf58
f5a0090070a9
0a6ffb0060a8
0090a90040aa
ff8f570070a6
0020ab0a9ff6
f5b0050a8ffa
f57007f57009
ffbf870a7ffb
0a8ff30a8ff2
ff3f5800e0a8
f281000d9f04
0d7f030d5f02
0a9ff60a4ff4
ff4f5af5800d
00f0a900d0a9
0a8ff4f58010
0a8ff50a7ff2
00f0a50100a4
00f0a60100a8
ff2f5cff2f5b
00f0aaf58010
ff5f5b0a5ff4
00c0a700c0ac
00b07c0120a8
ff2f5c0a7ff2
00f0a700f0a8
00f0a400c0aa
00d0abf5700e
0a6ff6ff0f5c
ff3f59ff3f57
0a5ff3ff3f5f
00e0a8ff4f5e
f5c011ff1f58
ff2f550a9fee
ff2f5cff3f5c
0100aaff2f59
00d0abff5f5a
0aaff30a7ff1
f5900d00e0aa
07eff60a9ff3
f5d0170170a7
0180a40140a8
f341090cdef8
0cdef60ceefb
0150a7f5b012
0a4fe9fedf5b
f5a017feaf5b
febf59f5b015
0190a70150a5
0180a7feef5b
0150a60170a7
fe7f570a4fed
0a8fedfeef5a
0170a5feaf5b
0160a80140a7
f850100140a8
0180a80a8fec
f5c014f5a016
0a8feafeaf5e
0120a80140aa
f5c015fedf59
fe9f5c0a7feb
0180a8fe8f5b
febf5cfeef5c
fecf57f57011
0a7fe90a7fec
feaf5c0a6fe9
f59016f58016
0a3fed0a9fea
0140a5f5b013
0150a5fecf5c
f85010f5a017
06208a08af9d
089f9dfa2f7b
fca14c039eb7
038eb7039eb6
088f9df9ff79
08af9cfa0f77
fa1f7af78060
f78064fa0f77
f78063086f9b
f78063f7a063
f7a062f76063
f9df7608af9e
f78062f7905f
063084f9ef79
f9df78f9ff79
fbaf9af9ff7a
08afa0064088
060089064089
fa0f7708afa4
062089f7b061
f77064f9ff77
f9ff7808af9e
06308b089f9e
f7b05f088f9f
f79062f9cf76
f7a05e062085
08af9efa1f79
fa0f79089f9e
f9ef7afa4f76
fa1f75f7705f
06608708af9f
04a065f9ef7b
f7d067068085
f7e068066083
fd614e02aeb4
028eb3026eb3
069087f7e067
082f9af7e069
081f97f9af80
081f9c084f99
06a086069085
068083065082
068082067084
f99f7ff8106a
068085068080
f7e067f7f065
f98f7c084f98
f9b04f083f9b
085f9af7c06a
f9af7d080f98
f7c063085f9f
084f9bf98f80
066085068085
f7b068069082
f7b06706c084
f7c06e083f9d
f99f7ff7d067
085f98f97f7c
084f98f7d068
084f9e086f99
084f9af98f79
087f97084f95
f9bf7e084f9a
fb3f9f069086
07ef93f83070
06e08006f081
fe514d018eb4
019eb301aeae
f8106f07df90
06d07ff94f7f
f94f82f96f81
f92f84f93f82
f93f8606f07e
f91f80f85070
f8206df95f84
f8306d07ef96
080f9406e07e
07ef94080f90
f8106e07007e
f9f053f95f84
07ff94f8206f
06b07ef80071
f92f80f8006e
f8307107ff8f
f8306f07ff93
f93f7e07107e
071080f94f84
07df9407ff91
06b08406e07f
f8106c07007d
f94f80f82070
07ff9306d07f
06c080f91f81
07ef8f06d07c
07ff93f94f83
facfa1080f94
07bf8df88074
07407af89075
ff515000ceb5
00deae00eeb5
f8407307307a
07307907207a
f8df86f8ef85
f8ff8707207a
07af91f86070
f83072076078
078f8b07407b
f8bf89079f91
f87074f8cf87
f86070f85071
f8cf8807007e
059fac07df8e
07bf8e07307b
078f8cf89072
071076f8a078
07bf8c07507b
07407c07af8c
f84073072079
07af8f077f90
079f90f8cf87
07007cf90f89
f8bf88078f8e
f8cf8507507a
f8ff86f88075
07407bf88074
f90f82f8df84
f86075f86075
fa505a07307a
f87f8d07a075
078074f8c077
00714fffbeb2
ffceb2ff7eb2
07a075073f86
075f8707a076
f8c079078075
f88f8cf88f8e
f8bf8f075f88
f87f8d076f87
07a072078075
f8b079f86f8d
f8d07c07a075
f88f8b077074
f88f8cf89f8d
faa05df8d07a
f8c07a07a073
075074f8af8a
079071071f8d
f89f90077074
074f88f86f8b
f8807607b072
077073f8d076
076f8a075f8a
f8f07c07a074
078074078075
074f87f8c07a
f9007af8b078
07a077073f86
f88f89075f86
076f89079074
05afa8073f87
f87f94f84f90
07f07006ff83
016151feceb3
feceaffeeeb3
072f86f9107c
f9007b080070
071f83f86f90
f85f8f070f84
071f84070f82
06ef83f86f90
f9007e07c072
f9007e072f84
07d06f073f83
06ff8206ff82
079072f84f92
faa05f074f82
073f86f9207a
07d06df81f90
07c06ff92081
f82f94f92080
080073f85f8f
072f82f9007b
07e071f83f92
073f84f9007d
080071f82f90
07a06f073f83
f83f90f82f8e
f8f07c07f071
070f8506ff85
07b06bf85f92
f9107f07c070
fa4fac071f83
f96083f9507f
f80f9606cf7f
02014cfe2eb3
fe0eb1fe3eb5
f7ff96f96080
06cf7ff7ef96
08106af9407f
f95084f9607f
06bf80f92080
08306af95081
06bf81068f81
08106d06df80
f9708406ef81
f81f99f96082
f80f92f98080
fae061f80f93
08306b069f7f
f9708006df82
06cf7df96084
f9708408406a
08106ef81f94
f81f95f83f97
f9407ff81f95
08106bf7ff94
f80f98f7ff95
069f7d06cf80
f96084f94082
069f8308106b
08106d08106b
08206cf9607e
06af7ff97080
05f051f82f94
f80f9a083068
067f7df7ff98
02714bfd8eb3
fd9eb6fd5eb1
065f7ef9b083
f7ff98068f7e
067f7df7ef9b
f9b082f99085
084068f7af9c
067f7e08506a
f7cf99086065
084067f7cf9d
f9b085f7ff98
067f7e064f7c
f7df9bf7ef9a
04df9ef80f99
069f7d065f7b
08606606af7e
065f79f9c084
082069f7ff98
084068f9b081
f80f98085065
f9c087f7cf9a
066f7cf9b082
067f7bf9c086
f99086068f7b
f7df9b066f7c
068f7ef7ff9d
065f7b086068
f7cf99f99082
087066f7df9a
f9bfb6089066
089065f9c087
086063064f78
03614bfceeb6
fd0eb4fcdeb6
f9d087f79f9d
061f7b065f77
064f7af7af9d
f78f9d089063
088064063f7d
f9d089f9e088
088063088062
062f78065f7a
f9f088f9e087
f9f08608a065
f9d087087065
06604a086062
065f7a063f79
063f7af9c088
065f78f9c087
088065f9d08a
087065f9f087
f9b088065f7a
f9c089f7afa0
f7bf9dfa0087
085064064f7c
084062f7cf9d
064f79f7bf9d
087064f79f9f
063f7bf7af9c
f9d084064f75
064f7af79f9c
04af9d088064
062f79f79fa1
05ff78089061
03e148fc5eb7
fc4eb8fc5eb5
fa408df76fa1
08c060fa2088
f79fa2f77fa1
f76fa0061f76
089062060f77
f78fa108b060
f77fa1f77fa2
060f75f75f9f
f77fa208a064
08c060060f75
f76fa008c061
fb806bf7bfa3
08c06108a060
fa008a08b05e
05ff74061f76
08b05e08b060
fa108af77fa1
08b05e060f74
08b06008c062
060f7af7afa1
fa108b061f79
f77fa108905f
061f75060f77
05ef77f76fa2
08d060fa108b
05ff73060f75
060f7708a060
f9afbafa508a
08d05d08c05c
f74fa308d05a
043148fbdeb8
fbdeb9fc3eb7
08c05c05cf73
08c05bf75fa5
f74fa308b05c
f73fa3fa408c
f74fa6fa308d
05ef7405bf75
08a05df78fa5
f73fa308d05d
08e05ef75fa1
08b05cf74fa5
08b05b05bf76
fbc06905df75
f73fa608c05e
08f05b05df72
fa608cfa408d
08c05f05ff77
f74fa5fa508a
05af7405df75
fa608bf72fa4
f74fa6f77fa4
fa708df75fa2
05df77f76fa5
f75fa4f73fa3
f74fa305df77
08c05ef73fa3
f77fa3fa608c
f75fa2fa408b
046f98fa708d
08e05d08c059
fa708d08d059
04614afb7eba
fb5eb8fb7eb9
09005af72fa5
08e059057f71
f72fa609005a
fa808f05cf73
059f73f72fa6
fa908a058f71
f71fa6f75fa7
f73fa7f72fa9
059f73f75fa5
fa808c08e058
05af7305af72
fbd06afa8090
fa709005af72
f72fa708c05a
fa708ef72fa8
fa708cf71fa9
fa908d05af74
08e05a059f73
08d05a058f72
fa608ffa8090
f71fa9fa808c
f74fa5fa908c
08e05905bf71
090058f74fa7
08f05b05af71
f71fa7fa708e
08d05af74fab
043f9505cf72
fae08ffab08f
f72faa056f71
051143fb2ebd
fb0ebafb2ebd
056f72f71faa
090057054f70
092059faa092
fa808f059f71
fa8090056f71
f71faaf70fac
fa908f058f72
faa08ffa7092
08e059f73faa
faa08f057f72
08f055059f72
06b042092056
056f74f71faa
091056055f71
055f70056f74
090059faa092
f71faaf73faa
f72fabf70fab
08e056058f70
f72fa805af72
09205a092055
f73fab092055
f71fab057f73
056f71056f71
faa091058f6f
faa090f72faa
f73fa9058f71
f97fc109105a
