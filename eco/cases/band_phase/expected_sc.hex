04cf6c04ef6b
f6bfb3fb4097
f9cebe060141
062140063142
f6bfb2f6cfb2
f6cfb2f6efb3
04df6bf6dfb1
095050fb3094
fb309509404e
04ff6bf6afb2
f70fb204df6d
fb3094f6cfb1
fb3096f6cfb3
f6dfb2fb4095
09404c09404f
03af9109304f
050f6df6dfb2
fb3093f6afb4
04ef6cf6cfb2
f6bfb5f6dfb1
04ef6b096050
09604d09504f
fb2094f6bfb0
fb2093fb2096
051f6efb1094
fb509604ff6e
f6cfb2fb1093
fb2094fb3095
fb3095f6bfb2
fb209504df6d
f6cfb3f6cfb1
07103c093050
09504e09404e
f6bfb3f6dfb2
f9dec0062140
061140065141
f6cfb209404e
04ff6b09104f
09504efb2093
f6cfb2fb3093
09504f04df6b
09505004ff6c
fb1096fb3093
fb1092fb4092
095050050f6b
098051095050
f6cfb3095050
03bf92fb2093
096050f6afb0
04ff6afb1094
09604e09404f
04bf6e09404e
f6cfb409404d
f6bfb4f6cfb2
f6bfb0fb3095
051f6df6efb3
09204df6cfb4
fb209504ff6d
fb2094fb2094
04ff6df6dfb3
09404dfb1094
09504e09404d
fb309309504f
f93fc8fb3096
f6cfb3fb2096
f6cfb2fb3094
f9eec106413e
06313f064141
04ff6cf6bfb3
09304f04ef6b
04ef6a050f6e
094050fb2094
fb0094f6afb0
09304ffb3093
f6dfb1fb2093
fb109704ff6c
fb4094fb2092
04ff6d04ff6b
04df6b04ff6c
03bf91f6cfb1
f6bfb104ef6c
09504e09604f
fb109404df6c
fb4093f6cfb1
fb3094f6cfb1
09304f094050
f6cfb3f6dfb2
fb1095fb2094
04ef6c04df6d
04ef6df6bfb2
04ef6d094051
fb3095fb3095
fb3098f6dfb3
f6cfb4fb1096
fb309609204e
03bf8ff6dfb0
faf094f6cfb2
09304ffb3094
f9fec1062141
06413f064140
09404ff6cfb2
fb1094fb4094
fb309609504d
fb2095f6bfb1
f6dfb209404e
09604f09404e
04ef6d04ff6c
f6cfb3fb3096
04ff6bf6cfb3
fb309404ff6d
fb1093fb3096
03bf92fb2094
09504ffb2095
fb1095fb1094
f6bfb4fb2096
f6dfb104ff6a
fb209304ff6a
fb6094f6bfb3
04ff6e09404f
fb209409504f
04df6d04df6a
04ff6efb4094
050f6efb3094
04cf6bf6cfb4
04ff6bfaf093
fb5091f6dfb1
050f6cf6efb2
03af92050f6c
07f072070f84
f9407e07e06f
feceb3015150
01515001614f
f82f9107e06d
f9307c06ff84
f85f9307c072
f81f90f9207d
07d070f9107c
06ff82f83f92
f82f92f84f93
07b070f9207e
07f07206ff82
f84f90f9207e
f9207ff9307e
fa3fadf84f92
f9207ff9307e
07d070f84f93
07e07007c071
f9307e072f80
f80f93080070
f9007d07d06f
f9007e070f84
f83f91f9307d
f83f93f82f92
07f06e06ef83
07f06ef9107c
07e070f84f92
07e06ff9207d
06ff84f81f92
07d07107e070
faf05ef84f91
f7605f088fa0
08afa3f77061
03feb5fc314b
fc5149fc3149
f7605ef7605e
08bf9f089f9f
f9ef7808afa0
08afa2fa0f76
f7605f08afa1
fa2f77060089
08cf9f089f9f
06008a062089
06008afa3f76
088fa0f76061
f7905ff75062
065fb908afa5
f7606105f08a
05f08b06008a
f7505f05f08a
fa2f77fa1f77
f7606105f08b
05f089fa1f76
fa2f77f79060
06108908afa0
088fa008afa1
06008a08bfa2
f7905f089fa1
fa2f77fa2f77
fa1f7808afa0
06008bf78060
f9ff76fa1f78
047069f77061
fc6f6703b09d
03e09c03c09d
088eccf7a134
f7a133f7a131
03d09df6503b
fc5f63f6703b
fc4f66fc5f66
09cfc5f6403c
fc3f6503e09d
f6303bfc5f64
09cfc6f6403c
09ffc3f6503f
03c0a009efc2
fc3f64f6703e
09afc6f6203d
02d075f6403b
09ffc6f6503d
03d09bf6403b
fc5f6509efc4
09dfc409efc1
09bfc6f6303d
03b09ef6403c
09dfc409cfc4
f6303df6303c
09bfc5f6403c
fc3f64fc4f65
03c0a003c09d
09dfc209efc4
03c09cfc3f63
f6503ef6403d
fc4f65f6103c
f8e02f09dfc6
fecf5df5a017
feaf590a4feb
0caef7f3410b
f3410bf36109
0a6fec0a6fed
0150a9fecf59
0180a5f5b015
0a5feb0a9fea
f58015f5b018
0a6fe9fedf5a
0a7febf5b016
fe9f5afeaf5a
0a7fecf5b016
f5a0170a6fe9
0a5fec0150a8
ff2f8501a0a7
fecf5cfeef57
0160a5f5b015
f59015f5b017
f5b0170170a3
0150a70150a4
0a6feb0170a7
fe9f5afeaf59
f5a015febf58
febf5bfeaf59
0a6fecf5c013
0a5fecfebf5b
0140a5fedf5b
febf5b0a6fec
0a9fecfeaf59
0a7feafedf5b
ff0f840a9fea
0a90170a8012
fed0a7fec0a8
105f2eefc0d3
efa0d1efb0d0
0a7014015f58
013f5c013f58
fec0a7011f5c
fed0a6012f5b
014f5cf5cfed
fed0a80a8012
0a70130a7012
014f5c0a7012
fee0a7feb0a6
012f5bf5bfec
010f5afef0a6
00df85ff10a4
f5bfeff5cfef
012f5b0a6012
013f590a6012
f59feffee0a6
f5bfeefed0a6
fee0a8f58fee
fec0a6012f5a
f57fef0a7013
014f59012f5a
fee0a5f59fed
f5bfef012f5d
fef0a8f5bfed
0a8014fec0a9
015f59012f5b
fee0a9014f5b
f82ff2f5cfee
f64fc9f65fc7
f62fc703cf62
12ff72ed108e
ed208eed208e
f66fc8fc709c
03af61f64fc6
09c03c03af63
f63fc5f62fc7
0a003c09f03a
09e03c038f63
09c03cf63fc7
09c03809d039
fc709df63fc6
f63fc3fc809d
09e039f60fc6
07802df67fc9
fc609e09d03a
f64fc8f62fc7
f62fc5039f65
03af62f62fc7
039f6509d039
09d03afc709e
039f6503af63
f63fc7f65fc4
03cf64035f61
f62fc9f65fc8
03bf63fc609c
f63fc5fc60a0
03bf6409e03c
fc709d03bf64
03cf64f64fc9
fd607609f038
08f05ef76fa3
f76fa4f75fa3
149fbeeb7040
eb8041eba041
05ef7505df76
05df75f76fa4
05ef75f74fa4
f72fa208b05c
05ef79f76fa2
05ff7708e05d
05df73f74fa3
f74fa505cf74
08a05c05cf74
fa308c05df74
f74fa508a05c
fbe06808b05c
05ff7708a05c
f76fa6f75fa5
08905f08c05e
fa308d05cf76
fa308d08b05d
08b05b05df75
08c05cfa4089
f76fa5f75fa3
fa208cf75fa3
05ef75f77fa4
f75fa408a05c
fa308a08d05f
f77fa2f74fa3
f75fa4fa408b
f76fa3fa308a
068045fa508a
f91f87f91f84
07bf8ff84073
14c011eb5ff2
eb1ff3eb2ff0
07cf9007307c
f90f86f86073
f83071f92f84
f8306d07cf8e
f8507407bf8e
07207a07007c
07007d07207b
07107b07107b
f90f8507bf90
07107d07cf90
07207bf8ff85
fa4057f90f86
f87076f92f84
f84072f8406f
06f07cf8ff85
07207cf85070
f90f8607007e
07307cf85072
f8ff86073080
072079f90f87
f83072f8ff82
f90f8407007c
06f07b07107d
07cf92f84070
07307ef85071
07ef8e07107c
f8ff86f8ef86
05dfad07307c
f6f054091fb0
f6b051093fb1
14205cebefa4
ebefa1ec0fa1
faff71093fb0
f6e054f6d050
fb2f6ffaff6d
093fb1093fb0
094fb0fb1f6e
051093051092
f6d050fb2f6d
052092fb1f6f
fb2f6d094faf
f6f050faff6e
092fb0fb0f6e
06ffc5f6d04f
fb1f70fb1f6c
f6d04ff6f04f
f6e054092faf
094faff6f04f
093fb0f6f04e
f6d053053091
052093050091
f70051094faf
095fb1054094
fb0f6e095fb1
092fb1fadf6e
fb1f6cfb0f6f
fb0f6e052093
f6e04f051093
090faff6f050
fc4f93055094
fd7f61f5d02d
fd2f5f0a2fd5
1230a8ee0f58
ee0f59edef58
fd4f5e0a0fd5
02c0a302d0a3
fd3f600a2fd3
fd6f5f0a5fd6
fd5f60f5f02c
f5f02dfd7f5f
02b0a2f6202c
fd5f60fd5f5f
f5f02bfd8f5d
0a4fd3fd4f5e
fd4f5ffd6f5e
f87023fd6f5d
f5f030f6002c
f6002bf5e02a
0a2fd6f5e02a
f5d02ef5f02a
fd5f5c0a3fd5
f6002bfd5f5f
fd4f5f02c0a3
0a5fd40a1fd4
0a2fd60a3fd7
fd8f5e0a3fd5
0a0fd502c0a3
0a2fd5fd4f5f
f5d02efd2f5e
02e0a4fd4f5f
f6002d09ffd4
01e07a0a5fd5
0a8ffef5a003
0050a90040a9
0f20e8f0df1b
f0df1cf0ef19
f59006f5b005
0050a6f5a004
0040a70040a6
ffdf5b0020a9
0a9ffdffef5b
0070a7f59004
f580040060a9
0040a7f59005
0040a5ffef58
0040a70a9ffd
ffcf59ffbf58
07fffd0a8ffe
ffdf5b0a8ffe
0a6ffcf5b003
f59004f58006
ffcf590aaffc
f58004f58002
f580060040a6
0a9ffe0040aa
0a8ffeffcf59
0030a70a6ffb
0040a50060a8
0050a80a8ffe
f59005f5b002
0020a6ffbf58
0a7fff0a7ffe
0a7ffcf57005
07cfffffff59
f5dfdd024f5d
022f5e022f5d
0b411cf4cee5
f4ceebf4dee7
024f5f0a6025
025f5cf5dfde
0a5026fdc0a2
fdc0a4f60fdd
f5dfe00a5026
023f5df5dfdd
0a5025024f5d
0a4025fde0a2
fd90a6023f5b
0a6022023f5c
fdc0a4f5efdc
f88fe6f5efdc
fdf0a6fdd0a4
fde0a30a6025
026f5e0a5024
024f5d026f5c
0a5023022f61
024f5dfde0a2
0a4027f5bfdc
f5dfdcfdc0a3
fdd0a3fde0a2
0a50240a6025
0a4026f5dfdc
f5efdbf5efde
fdd0a3f5dfdb
0a5024fd90a2
fde0a3fdc0a3
01df860a5024
09704b04af6a
f6afb7f6bfb6
06b13ef93ec4
f94ec4f94ec6
099049048f69
095049097048
09604b09604b
f69fb8fb7098
048f6b09604c
09604afb7098
048f6d09704a
047f6bfb8096
09604cfb6097
f6afb7f69fb5
f6cfb7fb8095
f91fc804bf6a
09704af69fb7
f68fb6f69fb6
09504c04af6b
fb9099f6afb6
049f6afb8096
fb7097fb7096
f6afb8fb7097
f6cfb5fb7098
09704a096049
04bf6c096049
fb809809904d
fb7098fb6093
fb7096fb9097
049f6b04af6b
04af6b04af6b
f90fcaf6cfb6
06bf8008106b
08306cf80f96
01d150fe0eb2
fe3eb1fe3eb0
06bf7ff81f95
f81f93f7df91
f96081f80f96
07f06bf80f97
06cf80f80f94
f80f9608006a
f95081f98080
f81f96f9407d
08206c08306e
08106af97081
f9408306ef81
fa1fb1087069
08206d08006c
f96080081068
08006bf96081
06bf8006bf80
08206df7ff94
08106cf80f95
06cf80f94080
f94083f96081
f7ff9408106b
f9408306bf7f
06df80f80f96
06af80f98081
f96082f7ff94
f9507ef97081
f7df9708006b
fae062f98081
06b08bfa3f7b
05f084083f96
fd2145034eb0
030eba02feba
fa2f7906a085
081fa007ffa0
061081f9cf74
f9ef7ff9df7e
069087fa4f7e
080f9d083f9a
f9bf74065081
f9bf7ef9cf80
06a083fa0f73
05f08bf99f81
062083061082
fbbfa0fa2f7f
05d08605f087
fa3f7c08ef9c
f9bf81f9cf80
f7b05bf7c05c
f95f7cf76068
06b083fa1f76
f7d06bf9ff80
f7505ef7805e
081f9f082f9c
08cf9dfa3f7c
f9ff80f9df7e
060080066080
06108c083fa3
089f97f7e05f
fa2f7ef80069
faff99084f99
f6904204009a
fc0f67f64040
f7d137082eca
081ecc082ec9
04109bfbff67
09afbffc2f65
fc2f65fc1f65
fbff67f65044
04209bf6503e
f66041f65040
09cfc004009a
f6703ff67041
099fc004009b
f65041fc0f66
fc1f6703f09c
fcdf8b040099
fc4f67f6703f
f66040fc2f67
09afbf09efbe
04009afc3f66
fc1f6609cfc1
f66042f65041
099fc0fc2f65
f66040fc1f65
04109b09afc0
09cfc109bfc0
fc0f6609dfbf
f6604109bfc0
f6704009dfc1
09cfc1fc1f65
09afbff66041
f8d031f6703f
f5d01af5901b
01b0a801a0a6
f381100c5ef0
0c8ef30c4ef0
f5c01cfe6f59
0a8fe60a7fe6
fe5f5afe7f5d
f5c01a0a5fe6
01a0a8f5b019
0a7fe60a6fe5
fe6f5b01a0a6
01b0a60a6fe8
f5b01a0190a6
0180a80180a4
0180a3f5c01c
f85012fe6f58
0a5fe9f5c01a
f5b01cf5c01b
0a4fe6fe7f59
f5b018fe6f5b
0a4fe90180a6
0a5fe7f5c017
f5a017f5a018
0a5fe80a6fe6
0a7fe9f5901b
f5a01a0a6fe8
0a3fe701a0a6
f5901b0a6fe6
01a0a50a3fe8
fe6f580a5fe5
0a6fe7fe6f5b
f84013f5c019
ff30a7ff10a9
f59ff20a900e
f010da100f29
0fff28102f27
0a500d0a900f
f59ff30a900f
ff20a70a700e
ff10a500cf5a
00ff5a00cf5a
ff10a6f59ff1
0a70110a800e
0a700f012f5a
00ff5df5bff2
0a70100a8010
f59ff2f57ff1
ff407d011f57
0a7011010f5c
ff20a60a700f
ff20a6011f5b
0a800ef5bff1
f5aff30a700c
f58ff3f5bff0
f58ff40a7010
010f5dff20a4
0a500f00ef59
ff20a70a800e
010f5a0a6010
00ff59ff10a7
0a700e0a600f
010f5af5bff1
00ff59f59ff1
ff507ef59ff0
f63fcd09f037
038f62f64fca
ed409412cf6c
12cf6c12cf6c
09f036fcb09f
f63fca0a0036
09f036fcb09e
037f62037f60
f61fcdfc909e
036f63f61fc9
fca0a00a1038
09f035035f60
fcb0a0036f62
fcb0a00a1035
f60fccfcc09e
f8afd80a0036
036f63f62fca
fcd09ff60fc9
09e038f61fcc
035f60fcd09f
f61fcc09f037
f61fcdfc809f
036f60fcc09e
f60fcc0a0034
fca09e0a0036
fcc0a009e036
036f62fcb09e
09e0370a0036
fc909f09e037
f62fcaf62fc9
0a0035fcd0a1
028f8af66fcd
fa708efa608d
05af7405bf73
eb904a146fb9
147fb714afb6
f73fa805bf71
08e05808b05a
f76fa805bf71
f74fa805bf73
f72fa8fa408d
f72fa9f73fa7
09005af74fa4
fa6090fa608e
f76fa6fa708c
f73fa8f71fa5
08d05bf74fa5
f96fbef74fa5
05cf7605af72
08e05afa808e
f76fa705af74
fa708ffa608f
f73fa7f72fa6
f73fa8fa608f
08c05a08e05b
05bf70fa608e
f71fa8059f74
05bf74f73fa4
fa808ef76fa6
08e05afa808c
f73fa5f75faa
fa608d05bf73
059f7408f05a
044f9405af72
075079073077
f8cf86f8ef88
eb1ffa14f006
14f00814f006
077f8c074078
07bf8d073078
f8cf87f88074
f8bf86f88076
077f8f076078
07307af88075
f8cf89076078
f88075073079
073079f8df88
074078075078
079f8bf8c072
058058f89073
07af91078f8d
f89074f89072
f87073073078
f8bf88f88074
f8df88f8a073
f8af86f8bf87
07407bf8df85
077f8cf8df89
07307bf8bf88
f86075079f8d
f8cf8a079f8a
07407c07cf8d
078f8e07307a
07bf8cf89073
f8ef88f89076
fa9fa507bf8c
092faef70055
f6f054faaf70
ebdfaa144056
143058143055
055090090fad
f6f053facf70
facf71f6f056
092fadfadf70
fabf73090fad
05608e054091
090fabf70054
f70056055094
053090facf71
091fac092fab
f70056091fae
fc0f91092fac
facf7308ffac
08ffacfacf6f
08efad090fab
f72056056090
facf71f71053
facf71facf6e
f70055091fac
05508ffaaf70
091fadfacf6e
fadf70f70055
f6f054f71056
fadf6df73055
fabf70fabf71
faff6f092fad
054090f70053
f9503ffaef71
02f0a4f60031
02f0a20a0fcf
edbf6012609e
1270a31270a0
f60031f60031
f6002ff62031
fcef60f5f031
0a2fd10310a0
f60034fd0f5f
f60030f6102e
0a0fd30300a2
f5f0310a0fd1
02f0a30a2fd1
f5f02ffd1f60
f5f0310a2fd2
025079fd2f5e
fcff620a1fd2
09ffd1fd1f5f
0a1fd00300a0
02e0a00300a1
0a1fd4fd3f60
02e0a2f6002e
0a3fcefd2f60
fd1f61fd1f60
0a3fd00320a1
0310a0f5e031
09ffd2fd2f60
f6102f02f0a2
fd3f60fd2f60
0a0fd2fd2f61
f6102f0a2fcf
fdcf860a2fd3
0070a9f5b00b
0a6ff900a0a9
f07f200f90e2
0fa0e10f80e3
0a6ff6f5a006
0a8ff70a8ff5
f570070060a8
0a7ffbffaf5a
0aaff90a7ff9
ff8f59ff8f5a
0080a9f5a005
ff8f5700a0a7
f5b00aff5f59
0090a500a0a7
0070a50090a7
ffbf83ff7f59
0a7ffa0a8ffa
0060a70080a6
0a7ff70a6ff8
0a7ffa00a0a7
ff8f590070a6
ff8f5af5b007
f5c0070a7ff8
0090a7ff8f5a
0070a800a0aa
ff8f59f5a006
0a9ff60080a8
0a5ff80a7ff7
ff7f5a0a7ffa
f5a0090080a5
ff8f590070a7
ff8f84ffaf59
021f5cfdf0a4
f5cfe0f5efde
f45eea0bd115
0bb1160be118
0a5021fe00a4
f5cfdf01ff5c
f5bfe10a6021
f5dfe2f5dfe1
fe00a5f5bfe0
0a30210a4020
01ff5d0a5021
fde0a6f5cfde
f5cfe00a4021
020f5d01ff5f
f5dfdd01df5d
018f86f5afde
fe20a801ff5d
0a3020f5cfe1
0a4020fdf0a8
fe00a6f5efe1
020f5b0a5022
0a5020fe00a3
f5efe3021f5c
01df5b0a4022
f5efe10a4021
fe20a6f5cfe2
f5bfe1021f5d
021f5b021f5b
f5bfe1fe10a5
f59fe2f5bfe0
0a501ffe00a2
f86fe7f5ffe2
fba09af68fbb
044f69f67fbd
f8aec607713a
07413a076139
f6afbcf67fbd
047f67044f68
046f6a047f68
f68fb9096046
099048048f69
045f69046f66
047f69f69fbc
046f69fbd09b
046f67fbd09a
099045fba098
fb9098099047
f8dfcc048f68
fbc09afbc099
f68fbc045f68
046f68099046
097044fbd099
044f6af66fb7
047f68f6afb8
f69fbcfb8097
fba09909b048
045f68fbb099
099047fba097
f6afbcfbd098
047f68047f67
f67fbefbc098
fbb097fbb098
048f69fbd098
f8ffcb09a046
069f86f9907c
060f7df86f99
fd3eb8030149
02214602f153
086064065f83
f83f9c07e061
070f7df77f9a
f7efa0081061
05ff7bf85f9b
f9c07cf7afa0
066f7406cf85
fa008007d06c
f82fa1064f76
f78f9ef9f07c
067f83f9607c
faa063f85f96
08906607c06b
06df85082060
f84f9bf77f96
065f86f9c07d
f90085fa1082
f9807c069f85
07f06408806c
087063063f84
f9b08bf9707c
062f7e089066
f9408af9d07e
07b068f9d089
086061066f86
f85f9a07c068
06df78062f83
fa1fb8082061
