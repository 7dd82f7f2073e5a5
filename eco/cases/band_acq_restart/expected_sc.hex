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
09bfc3f6503f
f6503e03f09c
04009ef6503e
04109cfc5f63
fc2f68fc2f64
fc4f6609efc0
09cfc103f09c
f6703f09efc4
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
eccf80134082
136081136081
03d09c04209a
fc0f6409afc3
09cfc004009b
03f099f66041
fc1f6809afc1
09dfc2f66041
09cfc104009b
fc0f64fc2f66
03f09bfc1f64
04209a09dfc2
f6603f09cfc0
f8e03103f09d
09efc3042099
f67040f65040
09afc1fbff66
09dfc009cfc1
09afc203f09c
03f09a03f09b
f6504009bfc0
fc1f6309dfc1
fc1f6604009b
fbff6709cfc0
f6603f03c09c
fc2f67f6703f
098fc209dfbf
09bfc009cfbf
fc0f66fc0f66
fd0f8d04009b
04309df65041
f6604004209a
ecaf8113507f
137081135080
09afbff69041
09cfc0f64041
099fbf04209b
04109afc1f67
04209c040099
fc1f66fbef66
03e09dfbff67
fbdf67fc1f66
04009a04209c
04309c04109c
099fc0f67044
032075fc2f65
04309b04209a
f6804104109a
f66042fc2f64
09cfc0f64040
09cfbe09cfc0
04109bfbff67
f6504004009c
09bfc009bfbf
04209bf6503f
04109b099fc0
f6604303f09a
f6804304309a
f6704204409c
fbff6603f09b
fbff67fbef67
fcff8ff69040
09efc304209a
098fbffc3f67
ec9f8213707b
13807f13707d
04109a09bfc0
04109a04309a
fbef66fbff6a
09dfbe099fbf
099fbff68043
f65041f67042
09afc0fc0f64
fbef6709afbf
04209a041098
fbef6609afbf
f6604104309a
076fd0fc1f65
fbdf6a03f098
fbef67fc0f65
04109af64041
09bfbf04409a
04009a04509a
f66040fc0f65
04309bf66041
09afbe09afbf
f68046f67043
09cfc004509b
f65043fbff65
fbdf6a09dfbe
04309bf68040
09cfc009bfbf
099fbffc0f68
fd0f8df69042
04409c042099
fbdf67f66041
ec7f8713807a
13807b13707c
fbef6604309b
fbff6704209a
fbff6604009b
f6704409afbf
fbff6604109a
fbdf6709bfbd
099fbffbdf69
f67043043099
f6504309afbe
fbff69fc0f66
09cfbcf65045
073fcf09afbc
f69043f68044
fc0f67f67044
f65048fbff67
04509afbef68
f68045f66042
04609b043099
f6704304509b
fbdf66f69042
fc0f67f64042
f6604304109b
f6804409afbe
04309b09bfbd
09afc004309b
098fc2043099
fbcf66099fbc
03207209cfbf
f6a045f69042
f6704304409a
ec9f8713707a
13907b13a079
f65042fbdf66
09afbcfbcf68
fbcf67f69043
f6604409afbd
04509a09cfbb
fbcf67f67042
fbef64097fbe
042099f68044
f6604309cfbd
09dfbdfbff67
04409b09afbe
034073099fbd
f67047f67044
f69044098fba
09bfbd098fbe
099fbd044098
04409a098fbd
09afbdfbff67
f67044043098
fbbf67045099
04309a09cfbc
09afbcfbcf69
f69046fbef65
09cfc0045099
04309c09afbe
fbdf67fbdf68
fbff66fbcf67
f8e031f6b044
04409a096fbe
04309af69044
ec9f88138077
139079138078
04509af66044
04609704409a
f68045f65044
f65044fbef67
fbcf68fbbf67
04509bfbaf68
f6904504509a
04509bfbef67
09afbefbef67
043098f68046
043099043099
fcff8df69043
04309a04509b
09afbb045099
fbdf6909bfbd
fbcf67fbcf67
fbcf68f69044
09bfbd099fbc
043097f69046
f67044fbaf68
fbcf68f66045
04409bfbdf67
fbdf6a04609a
099fbdf67044
f68045045099
f6804304409c
09afbef69044
fcef8ef6a045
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
f9107a07b073
079070f86f8c
00b150ff6eb1
ff8eb3ff5eb2
07c074f8d079
f8b07bf86f8e
071f87073f86
079072f8c07a
073f87079072
072f87f8f077
07c07607a074
f88f8ff88f8d
073f88f9007a
079072f8f075
079074073f86
fa4fa9f8c079
076f88f86f8c
f8b07807b074
f86f8ff8d07b
f9007bf8e07a
07b076071f88
f8d07af8f07a
07b075073f85
f88f8d076f87
f8d07a073f87
073f87f86f8f
f8e078f8e078
f8b07b075f87
f8c07af88f8a
f85f8d073f85
f86f8c079074
056fa3074f84
f9307d072f86
f8c07cf8f07b
00c14dff3eb2
ff4eb1ff5eb2
f85f90f9007a
f8d07a071f85
074f86f85f8f
f85f8d072f86
074f86f8e07b
f8c07ef8f07a
07b07107b073
071f83071f85
f8e07df84f8f
f8f07b075f87
07b07307c074
05d057f9007a
f8e07c071f86
070f86f9007b
073f85f91078
072f8507d073
072f8707f071
f87f8ff85f8e
072f8707a071
f87f8ff87f93
074f8507a071
f9007b07c071
073f87f85f8e
f8d07d072f85
f84f91071f85
f8f07a073f85
07b074071f85
055fa3076f87
074f85070f87
f82f8ff84f91
00e14fff2eb5
ff3eb2ff1eb2
074f85f9007c
f9007df85f8f
070f8507c06f
f9007af9007c
07a075f8e07c
07e072f9107a
071f84f9107a
071f8407d070
07c073f85f90
f84f90071f83
f9007df85f8f
055fa4f85f8f
f9007cf8d07c
07c070f84f91
07b06f07d071
f8f07c071f86
f87f92f9007a
f9007e072f85
07b070f86f91
f88f91f85f8e
f9007b07d070
07d07007e06f
07b073f84f91
f8e07cf84f8d
f8d07a07c06f
07b071f84f8e
06ef82070f83
fad05e074f86
f9107e07d06e
f9007cf84f90
011150ff1eb1
feeeb1ff1eb1
f9207ef9207e
f83f93071f81
07c070072f83
f8e07af9107c
07e07007e072
070f84072f84
f9007f07d072
07c071f8f07e
07e07107c06f
07b07006ff84
07b070070f85
fab05cf86f8f
071f86f83f93
06ef84f9307c
f84f90f82f91
07b06ff8e07f
f9107ef84f90
f9107e06ff83
f8f07df83f90
07e07407f070
07e06ff9007e
f9007d07d073
06ef83f9107c
f8f07cf84f8f
f9007ef82f8f
07d06f070f85
07d070f9307c
fa4fad07e06f
f86f92f84f90
f84f8f07e06f
01314ffeeeb3
feeeb2feeeb1
f83f9306ff82
f83f9207e072
07e070071f84
06ef82080071
f83f91f9107d
06ff83f83f93
07e070f9107e
06ff84071f85
f9207e06ff82
f9207df80f90
f9207d07c070
fab05f070f83
f85f9207e06f
07e071f83f92
f9107c070f83
f85f91f84f92
06ef84071f82
07e06ff82f92
06ef8307e06f
071f83f9307d
f83f9107d070
07e06e06ff84
f82f92f9007e
06ef8207e070
f87f93f84f94
f82f9107b06e
07c06e07f071
fae05df9107a
06ff85f83f92
f9307bf9407f
01814efeaeb1
febeb1feceb1
f82f92070f83
06df82070f82
06ff81f80f90
06df80f9207f
06cf8307f06e
06ef82f81f95
06ff8406ff83
f82f93f9307d
f83f92f9207c
06ff84f9507f
f81f90f82f93
fb005df9507c
f83f9707f06d
f84f90070f82
f85f91f84f94
f91080f9407f
f9208107e06f
07f06ef85f92
f9107ff81f93
f9107ff85f91
08006e06ef84
07e07007e070
f9107f07e070
06ef83f85f94
f82f93070f7f
f9307cf9107c
f82f92f80f91
fb005df85f93
f82f9706ef81
f84f92f82f92
01914ffe9eb1
fe7eb2fe9eb4
f82f9507e06d
f9507ff81f93
f9407ff84f92
06ef81f81f91
07e06e06df80
f9507f07d06c
06df82f82f93
f7ff95f84f94
f80f95f9207f
f9308006ff80
f83f9206ef82
faf061f95080
06ef84f96080
f84f94f94080
06af8306cf82
f93080070f80
f83f94f9407f
08006cf9507f
f9207e06ff82
f9307cf9507f
07f06cf81f92
f81f9307f06d
08006d07f06c
f9308108006e
06df8308006d
f83f90f81f93
f81f9207f06f
fa1faf070f81
