fcaf6309efca
fcbf61fc8f63
ed2f70131093
12e09112f090
fc9f64f60039
f60038f61035
09ffc9fc9f62
fc9f62fc8f62
f61038fcbf64
03509ef61036
0a0fc903809e
03809df65037
f63037fc9f65
03809f0a2fc9
fcaf630390a0
f8b02b03a09e
f6303a09ffc9
fcaf61f63037
09efc9f65039
03809dfcaf60
09efccf62039
03909ff64037
fc8f6203509e
fcaf65fcaf60
03709cfc9f61
f6203603b0a0
0a0fc803909e
fcaf6209efcb
03809e03709e
f63037f65036
fc7f64f62036
fd5f8af65039
03b09ff63039
03a09e09efc6
ed0f7113008e
12f08f132091
09efca03809e
03b09df61039
fc6f63f63038
fc9f63f6203a
fc7f6503a09c
03709df6203a
fc6f6303709f
09efc9f64038
fc7f62fc9f63
f6403909ffc9
f6303bfc8f64
02e077f65038
09cfc7f63039
fc7f60fc5f61
09efc603a09e
f64038f6203a
f6303909ffc6
03609efc9f62
f6703af61038
fc7f6203b09c
f6303809ffc9
03809cfc7f62
f6403af6203c
fc9f640a1fc8
f61039fc8f64
f64039fc9f62
03709efc6f64
fd5f8af65037
fc9f65f6503b
f6503c09ffc6
ecff7413008c
13108b13108c
03b09e03909d
03a09ffc5f61
09efc609dfc6
03a09df6403a
0a0fc7f64039
f6303b09ffc3
03b09ff6203d
03b09d09ffc8
09efc9f64039
f6403cf6403a
fc7f6509ffc5
076fd30a0fc7
f6603dfc5f65
09efc5f6203a
03909bfc6f64
f6003afc5f63
fc7f6503b09c
03a09ffc7f63
09dfc7fc8f64
03b09cfcaf63
09dfc7fc5f63
fc6f6409efc8
f6303a03b09b
f6203af6503c
fc4f64fc5f63
03c09e09dfc5
fc6f64f6603a
fd7f8b03b09d
f6503f03d09c
03b09ff6603d
ed0f7a13208a
133089133087
03b09ef6103b
f6203cf6503c
03b09dfc4f66
fc4f6109ffc6
09bfc703b09c
03a09b03b09d
f6303df6203b
09dfc403d09d
f6403efc8f64
f6503c03d09c
09ffc5f6403b
074fd203e09d
03c09df6503c
09efc403b09b
03b09efc3f63
f6403ef6503c
f6303b03b09b
fc7f63f6503b
03a09bfc4f65
09dfc6f6503c
fc5f6709bfc4
f6103903c09d
03c09efc6f63
03e09cf6503c
fc7f66fc5f63
03e09efc3f62
fc6f6403d09d
075fd409efc5
03f09efc5f65
fc2f6409ffc4
ecff7b131084
131089134085
03d09c03d09b
f6403df6703f
09bfc3f6303e
f6504009cfc2
fc2f64f66040
03c09cfc4f66
03d09cfc4f65
03e09b09bfc4
f6403e03e09c
09dfc6fc5f64
03c09bf6303d
077fd3fc3f66
f6403f03b09d
fc1f63f6503e
09cfc409cfc1
03909cf6403e
09cfc3f6503c
fc3f6803c09b
fc2f6703e09d
09bfc3fc3f65
fc2f63fc3f66
f6403af6503d
fc5f6703d09e
09bfc2f6203c
03c09d03c09c
04009f09bfc3
03d09b09dfc1
075fd1f6703f
f6504009bfc2
f6603ef6203e
eccf7d134083
134084136084
09afc3f6403f
f6403e03e09c
03f09df6403d
04109cfc5f63
fc2f68fc2f64
fc4f6609efc0
09bfc103e09c
f6603f09dfc4
03e09c03f09d
09bfc4fc4f65
09bfc304009c
f8d02f04009a
fc1f66f6603e
f6503e03d09b
09afc109bfc1
099fc2f6503d
03f09dfc1f65
fc3f6709bfc1
fc1f6603d09b
09bfc1fc6f65
03f0a009cfc4
f6803f09cfc2
09cfc209bfc2
09afc204009b
03c09ef66040
04009afc4f64
f6503f09efc1
076fd309cfc2
fbff67fc0f66
03f09cfc0f65
ecbf80134082
136082136081
03c09c04109a
fc0f6409afc3
09bfc004009c
03e099f66040
fc1f6809afc1
09dfc2f66041
09cfc104009b
fc0f64fc2f66
03f09bfc1f64
04209a09dfc2
f6603f09cfc0
f8e03103f09d
09efc304209a
f67040f64040
09afc1fbff66
09dfc009cfc1
09afc303e09d
03f09b03f09b
f6504109bfc1
fc1f6409dfc2
fc2f6604009a
fc0f6709cfbf
f6603e03c09b
fc2f67f6703f
098fc309dfbf
09afc109cfc0
fc0f67fbff66
fd0f8d03f09c
04209df65040
f6603f04309a
ec9f8113507f
137081135081
09bfbff67041
09dfc1f63041
09afc004209b
04009cfc1f66
04209b040098
fc2f66fbff66
03e09dfc0f68
fbef66fc1f66
03f09b04109b
04209d04209d
09afc0f67043
031076fc2f65
04309c04209b
f6904204209b
f66041fc2f63
09cfc0f64040
09cfbe09cfc0
04109bfbff67
f6503f04009b
09afc009afbf
04109af6403f
04209c099fc1
f6604203f099
f6704304209a
f6804104409a
fbff6704009b
fc0f67fbff67
fcef8ff68040
09efc304109a
098fbefc3f67
ec8f8113607c
13907f13607d
04109a09bfc0
04109a04309a
fbef67fbff69
09dfbf099fc0
09afc0f69044
f64041f66042
09afbffbff63
fbff6709bfbe
043098041097
fbff6709afbf
f6504104209a
075fd0fc0f65
fbdf6a03f098
fbef67fc0f65
04009af65041
09bfbf04409c
04209a046099
f65042fc0f66
04409bf66041
09afbf09afbf
f69046f66043
09cfc004509b
f65043fc0f65
fbdf6909dfbe
04209bf6803f
09bfc009bfbe
099fbffbff67
fcff8df69041
04409c042099
fbdf67f66041
ec7f8613907a
13807b13807b
fbef6604309a
fbff6704109a
fbef6503f09b
f6704409bfbf
fc0f6604009b
fbdf6609cfbe
09afc0fbdf69
f67042042099
f6604209afbe
fbff68fc1f66
09bfbcf65044
073fd0099fbc
f68042f67043
fbff67f66044
f65047fbff66
04509afbef68
f68045f65043
04609a044099
f6704404509a
fbef66f68042
fbff66f64041
f6604304109a
f6804309afbd
04309b09bfbd
099fc004309a
098fc3042099
fbcf66099fbc
03207309cfc0
f69046f69044
f6604404409a
ecaf8713607b
13907b13b079
f66041fbdf66
09afbdfbdf68
fbcf67f69043
f6604409afbd
04409a09cfbc
fbdf66f67042
fbdf65098fbf
04209af68043
f6504409cfbd
09dfbefbef67
04409b099fbe
03507409afbb
f67046f67044
f68045098fbb
09afbc099fbf
098fbd043098
04409a098fbd
09afbdfbff67
f67041043098
fbdf6804409a
04209809afbd
09bfbdfbcf69
f68046fbdf65
09bfc0044099
04309c09bfbe
fbef66fbef68
fbff67fbdf67
f8e031f6a043
04409a096fbe
04309af69044
ec9f87139077
13907a139078
04409bf65045
04509704309a
f67044f65044
f65045fbff67
fbdf67fbcf67
04509bfbbf68
f6a04504509a
04409afbdf67
099fbefbdf67
043098f68046
043099043099
fcff8ff69045
04209a04409b
09bfbb046099
fbef6909cfbd
fbdf67fbdf67
fbbf67f67043
09cfbd09afbb
043097f68045
f67044fbbf67
fbdf69f66045
045099fbdf66
fbdf6a04609a
09afbdf68044
f6904504509a
f6704204409c
09bfbef69043
fcff8ef6a046
f8a078f8cf88
076f8a076078
ffd150003eb0
004eb2004eb0
f8af8a079f8b
f8a074075077
07607907607b
f89076075078
f89076f8df8b
077f8d076f8d
f89f8af8d075
07af8cf8bf8c
076079078f8c
078f8a07507a
f8bf88075077
05afa8f8df8a
078078f8af88
077f89f8b077
076f89f8af87
f8b076075078
077f8b07607a
076077f89f8a
f8a074f87076
f89076f89073
f8b077f8af89
f86077076f8c
074077f8af89
077f8c07bf8c
076079f8a076
f8b076f8a076
f89076f8ef89
fa6fa7f8b076
076079077f8a
076f89f89f8a
004150fffeb2
fffeb3001eb0
07607a078078
07807507a075
f89f89f8d076
077f8a078f8a
076f8c076078
f88f8bf8c077
f8b078f8a078
f8bf8a079077
f8c077f8af8c
f8af88077f8a
076f8af8a077
fa8fa9f8bf8d
f8a078076f8d
f8a077079073
f88076079f89
078078079077
f8af8c077f8a
076077f8af8a
075078076f89
f8a074077077
f8a078f89077
f88077077f8a
076077f89076
f8af8df8bf88
f8c076079077
077f89078076
076f8c077f8b
059fa707cf8a
f89f8c077f8a
075f8b079077
006150ffdeb2
ffdeb2fffeb1
078074f8a078
079075077f89
f87f8df8af8d
f89f8cf89f8d
f89f90076f8a
f8af8b07a074
f89f8df89f8a
f8b078f86f8c
f8af8ff8bf89
075f87077f88
f8a078076077
fab059f8cf8b
f8bf8e074f87
077074f8c077
f8b077076f89
f88f8ef88f8b
f89f8af89f8a
f89f89f89f8b
078074f8af8c
f8c079f8af8b
f8a07af8c078
f8b077073f89
079077075078
f89f8af88f8c
079076078f85
f87f8bf8af8a
075f89f8b07c
fa5fa8f8cf8c
075f88f87f8c
f8d079079073
00614effaeb1
ffaeb1ffbeb1
f8b07bf8c077
f8c07af88f8b
073f89f88f8e
f87f8b074f86
f89f8f079075
077074075f8a
07a075074f89
f8b07af8b078
073f88079072
076f88f88f8c
079074079073
fab05af8af8e
074f8af89f8d
07b075f88f8c
f85f8ef87f8b
f88f8d079075
079077f8af8b
07707407b075
f8c07af89f8f
f8f079074f86
f8d07a07a072
f8c078f86f8d
070f87f8d07a
079073078074
f88f8f073f87
079076f89f8f
077074f89f8d
058fa607b076
f9107a07a074
079071f87f8c
00a150ff7eb1
ff9eb2ff6eb1
07b074f8c079
f8b07af86f8d
06ff88073f86
07a073f8c079
073f86079072
072f86f8e078
07c07607a074
f88f8ef88f8e
074f88f8e07b
079072f8e076
078074073f87
fa4faaf8b079
075f88f86f8b
f8b07907a074
f86f8df8c07b
f8e07bf8e079
07a076072f88
f8d07bf8f079
07b075072f85
f89f8d077f88
f8e07a072f87
073f88f86f8e
f8e078f8e079
f8c07b075f87
f8c07af88f8b
f85f8d074f85
f87f8d079075
057fa3073f83
f9207d073f86
f8c07cf8f07b
00b14cff3eb2
ff4eb1ff6eb1
f85f90f8f07a
f8e07b072f85
073f87f85f8e
f86f8d073f87
074f87f8d07b
f8d07df8f07a
07b07107a074
070f83071f86
f8d07cf85f8f
f8f07a074f88
07b07307b074
05c056f8f07a
f9007b071f86
072f86f8f07b
073f85f90078
071f8607c071
073f8707e072
f87f8ff86f8e
072f8707a070
f88f8df87f91
074f8507a072
f8f07b07c073
073f87f86f8e
f8b07d072f84
f84f91071f85
f8f07b073f86
07a074072f86
055fa4077f86
075f85070f87
f83f90f83f91
00d14eff3eb5
ff4eb3ff3eb3
074f85f8f07a
f8f07df86f8e
070f8507c070
f9107af9007c
07b075f8d07b
07c073f9007b
070f86f9107a
072f8407c071
07b073f85f90
f84f90071f84
f8f07ef86f8e
056fa3f86f8e
f8f07cf8c07c
07b070f85f91
07b07007c072
f8e07d072f86
f86f90f8f07a
f8f07e073f85
07b071f87f91
f87f8ff85f8d
f8f07907d071
07c07207c070
07b073f84f90
f8c07cf85f8d
f8e07a07c06f
07b071f84f8f
06ef82071f85
fad05d074f86
f9007d07d06f
f9007df84f90
01114fff1eb0
fefeb1ff2eb1
f9107df9107e
f84f91071f81
07c070073f83
f8d07af9007b
07e07107d073
071f84071f83
f8f07e07c074
07d071f8f07c
07c07107c070
07b070070f84
07a070070f84
faa05bf86f8f
073f86f84f92
06ff84f9107b
f84f8ff83f8f
079071f8f07e
f9107ef85f90
f9107d06ff85
f8f07df83f91
07d07407d070
07e071f9007e
f8f07c07c072
06ff84f9007b
f8e07bf85f8e
f9107df83f8e
07c07006ff86
07c072f9007c
fa5fad07d071
f86f91f84f90
f85f8e07e06e
01214ffefeb3
fefeb2fefeb3
f83f9206ff82
f83f9107f073
07d070071f84
06ff8307f071
f83f8ff8f07c
06ff84f84f92
07d071f9107d
070f83072f85
f9107e070f83
f9207cf81f8f
f9007c07d070
fac05e070f83
f85f9307f06f
07e072f84f92
f9007c071f82
f83f91f85f92
06ff85071f82
07e06ff83f91
06ff8407e06f
071f84f9207b
f83f9107d071
07c06f06ef83
f82f91f90080
070f8207f070
f88f91f84f93
f84f9107c06f
07d06e07f072
faf05ef9307a
070f85f84f90
f9307bf9407f
01614ffeceb1
feceb1feeeb1
f82f92071f84
06ef83072f84
06ff82f81f90
06ef81f9207d
06df8407f070
06ef83f82f93
070f8506ff85
f82f91f9207c
f84f92f9107b
070f85f9307e
f83f8ff83f91
faf05ef9507c
f85f9607e06f
f84f8f071f84
f85f91f84f91
f9007ff9207e
f9108007e06e
07e06ef84f91
f9107df81f92
f8f080f84f92
07f06e06ef84
07d07007d071
f9007e07e070
070f83f86f93
f84f9406ff81
f9207cf9107b
f81f91f80f90
faf05cf86f93
f83f9506ef81
f85f91f83f90
015150febeb1
fe9eb2feceb4
f83f9307e06d
f9307ef81f93
f9207ef85f90
070f82f82f91
07e06f06df81
f9307e07d06d
06ff82f82f93
f80f93f85f92
f80f95f9007e
f9307e070f82
f85f92071f85
fae060f9307e
06ff84f9407f
f84f93f93080
06df8506ef83
f9107e06ff81
f84f93f9307e
07f06bf9407c
f9107d070f83
f9207cf9407d
07f06df84f92
f83f9107e070
07f06f07e06d
f9307f07f070
06cf8308006e
f84f8ef83f92
f81f9107f06f
fa1fac071f82
