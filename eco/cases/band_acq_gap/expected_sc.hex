00e0a6f5c00f
f5a00f00f0a5
f01f261010d8
1000d90fe0db
00c0a90a8ff3
ff9f5c0a9ff4
0a5ff2ff2f5c
0100a80a6ff1
0a8ff400d0a8
f5b010f5900d
f5900f0a8ff4
f5c00cf5b00d
f5500ff5a011
0a5ff3ff3f5a
ff5f590abff4
ff6f82f5900c
ff3f5a0a9ff6
ff3f5bff3f59
ff3f5bff5f58
feff57f5800d
0a4ff3ff3f5a
0a9ff40a6ff5
f5700f0100a8
ff6f5900b0a8
0a5ff4f5900d
f5900dff6f5b
ff4f5aff3f59
ff2f5b0a7ff2
00d0a40130aa
f590100a7ff6
feff5c0a5ff3
ff7f83ff6f59
fe8f5a0a8fef
0130a50a6fe9
ef8f311080cf
1090ce1050ce
f5a0150a4fef
f5b015f57015
f5d0150140a7
f5b0170110a8
f58012fecf5c
f5a0160a8fea
f560160a5fef
fecf5bf59016
f5a015f5d01a
feef58f5d013
f5b0150170a6
f84010f59016
0140a70a7fed
feaf59f5a014
0a6fec0150a7
feaf570a5fea
0a5fed0130a7
f5c0130160a5
0a7feb0170a6
0a9fed0160a5
febf5a0a7ff1
fedf5a0a4fee
f5b0150130a7
0a7fed0a5fed
0a5fea0140a8
feff5a0a7fed
0a6fea0180a2
ff2f830160a7
0a6fe60a7fe2
01e0a30200a6
eeef411120c1
1140c01120c0
f5c01bfe5f5b
fe6f5c0a6fe5
f5a01cfe5f5a
f5901ff5d01e
fe4f5afe3f5d
0a6fe20a9fe3
01a0a70a5fe1
f5a01df5801c
fe1f5bf5a01f
0a4fe8fe4f5b
f5f01cf5c020
fecf840a4fe3
01c0a7fe3f59
fe7f5af5d01d
0a3feaf5e01a
0a4fe30a2fe2
0a7fe30a8fe4
fe6f5d01b0a6
f5901ffe4f5d
01e0a50200a4
0a5fe5f5b01d
f5b01c0a7fe4
01b0a3fe6f5b
0a5fe3f5b01c
fe2f60f5e01f
f5d01f0a8fe7
f5f01efe6f5c
f86017fe4f5a
fddf5bf5d024
f600210a3fdd
ee7f4c1190b1
1180b511d0b7
fdef610260a6
0a5fdefdef5e
0260a2fddf5d
fdcf5e0a3fdd
f5d023fdbf5e
0a4fdc0250a2
0a7fdf0a2fda
fddf5cf5a023
f5b0280240a5
0a5fde0260a1
0a1fe0f5e024
f8501bf5d024
fdcf5e0a4fdc
0a8fdffdcf5f
f61028fdcf5b
0220a209ffdd
0a6fe00a5fe0
0a4fdd0260a6
0a3fdc0a0fdc
0a3fe0fd9f5b
fdcf5efdff5e
f5f023fddf5c
0260a6fdaf5c
0a6fddfdcf5b
f5c0230270a1
0a5fe0fddf5d
f5d0230a5fdc
07bfe5f5c023
0a2fd40a4fd3
fd5f5f0a4fd5
edff591200ab
1230a81210a7
02a0a1f6002a
f5c02cf5f02e
fd7f5cfd6f5d
02a0a2f5f02d
0a2fd7fd5f5e
0a2fd3fd7f60
0a1fd5f5e02a
0a2fd5fd5f60
f5f029fd5f61
0a4fd5fd8f5d
f6002af5e02c
07cfde0300a2
fd6f5ffd7f5d
02e0a2fd6f5d
0a4fd9f5a02d
fd5f5ffd5f5f
fd4f5e0a2fd7
f6302b02c0a1
fd3f61fd7f61
f5f02bf6102b
02b0a3fd6f61
0a2fd502e0a2
f5e02bf61028
fd4f5f02b0a4
fd5f5df5f02d
fd4f610a6fd7
0a5fd8f6102c
f8602002c0a0
0340a10a3fcc
0a2fcdf5f032
ed7f6312909b
12909a12909e
f60032f61035
f610310a0fce
fd0f62fcff63
03209ff5d034
fcff61fcff63
f6002ff5e031
0310a0fcff5f
f5f02ffcef61
fcff5ffcdf5f
0a1fd103109d
09dfd0fd0f61
fdcf8af61031
f6203309efd1
03009f0300a1
0340a1fcff5e
fcef61fcbf5e
0340a403309f
fd0f61fcff62
0a1fcf0340a1
fcff61f61032
f61031f61034
fd0f5ff61033
fd0f5ffcff62
fd0f610310a0
0a1fcff64034
0310a20a2fcf
f610300a0fd0
f8a025f64032
09efcd03809e
fcaf6309dfcb
ed1f6f130094
12e095131092
03809dfc8f62
0360a0f63038
09dfcbf63034
f600350a1fcd
0360a1fc7f60
f6203609bfcb
fc9f6709dfc9
0380a103809f
0350a003a09e
fcaf65f64038
03409c0a0fca
077fd809ffca
0380a203609e
09efc809cfcc
09efc809efc8
f5f03a09ffca
09dfcaf64039
fc6f6303709e
0340a0fcef63
fcaf6409dfca
0390a0f61035
fc8f63f61039
03a09ef5f036
03509f09dfca
fc9f63fcdf63
fccf65fccf63
f62038fcbf64
f890270a3fc8
f6303cfc7f65
09dfc3f6403d
ecff7813208a
133088137089
fc3f65fc4f65
f63040f6503f
f6503f03d09c
f6303d03c09d
fc6f6409ffc7
fc4f66fc1f63
fc2f65fc6f67
03c09b03c09d
fc2f6309cfc5
03d09efc7f66
fc6f62f6203b
fd3f8b03e09b
03a09bfc6f65
fc2f6409cfc6
09efc303c09b
f6403d09cfc5
f6403c03f09f
f6604003d09b
03c09b09bfc2
fc6f6403f09d
09afc403e09e
fc4f6709efc7
fc3f6703c09f
09cfc309cfc6
fc4f6403d09c
f6703dfc7f64
fc5f6309dfc4
f8b03009afc2
09dfc2fc0f65
f6704004009b
ecbf8313807f
13508013707d
f67042fc2f67
09dfc004009d
09cfbef67042
fbef6704009c
f6604009afc0
f68040fc0f64
fc4f68fc0f68
09bfc1f67041
09cfc0fc1f69
09afc1fc1f64
09afbe09cfbf
fcff8cf6a040
09afbf09cfc0
09cfbf099fbf
04309c09cfc3
fbef63099fc2
fc0f6609cfc3
09bfc104209b
042099fc2f67
f67042fc1f64
09cfbffc0f66
09bfbd09afbf
04009a04009e
03e099f68041
04109c09cfc3
fc4f67f69042
fbff65f66041
f8c031f6a042
04409bfbcf69
fbcf67098fbd
ec9f8913a078
13c079137076
09bfbef6a047
09afbdf69046
04509a097fba
f68047fbaf67
fbbf68099fbf
fbbf65f68045
fbcf69fbcf67
fbcf69044097
04309e044097
043097f66048
f69044044099
f90036099fbb
04409a09bfbb
099fbbfbaf66
04309c04209b
099fba046097
fbbf69099fbd
fbaf6909cfbf
04509afbcf69
f68045fbdf6a
fbdf69f67043
fbcf67098fbd
f69046046099
09afbefbbf65
09afbc09bfbb
fbef6a047099
09afbd099fbb
035073099fbe
097fba04709a
f69049099fb7
ec3f9113b070
13e07213d070
096fb7099fb9
fb8f68098fbd
09afb9f67048
04809804b099
f6804bfb9f67
097fb9fb7f6a
099fb9fb9f6a
f6904cf68048
049097f6b047
fb8f6af6a04a
f6a048099fb7
fccf8ef69047
09afb9048097
04a098096fb8
fb9f6af69046
fb9f69f67049
f6904c047095
f6c049099fb9
f68046fb9f66
f6a047096fb6
048096fb9f69
f68047fb9f6a
048099047096
046098049097
095fb9f6804c
f6b04a04a099
fb8f68fb7f69
034074f6b047
fb5f6bfb3f6d
098fb604e098
ec4f9a13f068
13d06913d068
096fb4fb7f6b
f6a04b097fb4
fb5f6c095fb5
04a095f6b049
fb7f6cfb4f6b
f6a04c095fb3
04b098fb7f6d
04b093fb6f6b
04d097f6d04c
fb6f69097fb7
f69049097fb6
f8e03b04d093
f6b04ef69049
04c096f6b04a
f6a04a04c095
097fb404a096
fb4f6dfb8f6e
fb4f6b095fb5
f6b04dfb7f6a
fb3f6b096fb5
f6e04ef6d04b
04b09604e097
097fb3fb7f68
fb3f6b04e097
f6b049f6d04c
097fb204c098
04c097fb4f6c
fc8f8ffb3f69
