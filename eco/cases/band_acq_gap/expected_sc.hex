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
03309f0a2fcb
0a1fcdf5f034
ed7f6512b09a
12909812a09c
f61032f61035
f620320a1fce
fd0f62fcff63
03309ff5c034
fcff60fcdf63
f60030f5f032
03309ffcef60
f5f02ffccf62
fcff5ffcdf60
0a0fd003309e
09ffd1fcff62
fdbf8af60032
f6203209efd0
03109e0310a0
0360a1fccf5e
fccf61fcbf5f
0350a103409e
fcff61fcef62
0a1fce0350a0
fcff60f61032
f61032f5f034
fcef5ff62033
fcff5ffcff62
fcdf610320a1
0a2fcdf64034
0320a20a1fce
f6103109ffce
f8c026f63034
09efcd03909e
fc9f6409efc9
ed2f71131091
12d09213108f
03a09cfc8f63
0380a0f6303a
09dfcaf63037
f610360a0fca
0370a1fc6f62
f62037099fcc
fc9f6809dfc8
03b0a003909e
03709e03d0a0
fc9f66f6503a
03509d0a0fc9
078fd80a0fc7
03b0a303909e
09dfc709cfc9
09ffc909dfc6
f6103b0a0fc7
09dfc9f6503b
fc6f6403809e
0360a0fcdf62
fc9f6209dfc9
03b09ef61037
fc8f63f6103b
03b09ef60037
03609e09ffc7
fc5f63fcaf62
fcbf67fccf62
f63038fcaf65
f890290a2fc8
f6403dfc6f66
09dfc2f6403e
ecef7c135087
135085138084
fc0f65fc2f65
f63043f65041
f6604204009b
f6303f03e09b
fc3f6509dfc5
fc1f69fbff63
fc2f65fc4f65
03f09b03f09b
fc1f6309afc5
03f09dfc5f66
fc3f62f6203d
fd1f8c040099
03d09afc3f65
fc1f6409cfc4
09efc303f09a
f6503e09cfc3
f6403c04109e
f6704203f09b
03f09b09bfc0
fc4f6504109b
099fc203f09c
fc2f6709cfc5
fc1f6603f09e
09bfc209bfc4
fc1f6503e09b
f69040fc5f65
fc3f6409cfc3
f8b03109afc0
09bfbffbef66
f6804304309a
ecaf8713a07a
13707c138078
f67045fbff67
09cfbe04209c
09bfbdf69044
fbcf6804309a
f6704409afbe
f69042fbdf65
fc3f68fbbf68
09afbef68044
09afbcfbff6a
09afc0fbef65
098fba09bfbd
fcdf8cf6c043
09bfbd09cfbd
09bfbd099fbc
04509909afc1
fbcf65098fbe
fbff6909bfc2
09afbe04309a
044098fbff68
f66045fbcf66
09afbcfbef68
09cfbc09afbe
04309a04209e
041099f69044
04409c09bfc0
fc2f67f6a046
fbdf68f67045
f8e032f6b044
04709bfb9f6c
fbaf68097fba
ec6f9013d073
13d07313a072
099fbbf6b048
098fbaf69048
048099096fb8
f6a049fb7f67
fb8f69096fba
fb9f68f6a04a
fb9f6afb9f69
fb9f6b046095
04609c048096
047096f6704a
f6b047049099
f91038099fb8
04509909afba
097fb9fb8f68
04609a045099
097fb7048096
fb9f6b098fba
fb8f6b09bfbc
049099fb9f6a
f69048fbaf6c
fb9f6af67046
fbaf69096fbb
f6a048049099
098fbbfb9f68
099fb909afba
fbbf6a04a097
09afb9097fb8
038072097fbb
096fb704a098
f6b04b098fb3
ec0f9713e068
14006b13f069
096fb3098fb7
fb4f68096fba
098fb5f6904a
04c09604d097
f6904efb5f68
097fb6fb5f6c
097fb6fb6f6c
f6a04ff6a04a
04c096f6b04a
fb5f6bf6b04e
f6b04a098fb4
fcaf91f6a04a
096fb604a096
04e096094fb6
fb6f6bf6b049
fb6f6bf6804c
f6c04e04a094
f6d04c097fb6
f6804afb7f68
f6b04b095fb2
04d094fb5f6a
f69049fb5f6b
04b09904a096
04a09704d096
094fb6f6b04f
f6d04d04c098
fb6f6afb4f6b
037074f6c04c
fb1f6dfb0f6d
096fb3052096
ec1fa1141060
141062140062
094fb1fb3f6d
f6c04e096fb1
fb2f6d095faf
04c093f6c04c
fb3f6efb1f6c
f6d04f093faf
050095fb4f6e
04e093fb1f6d
04f095f6f051
fb2f6c096fb4
f6b04d095fb3
f9003d050091
f6d052f6b04e
050094f6e04e
f6d04e04f093
094fb004d094
fb0f70fb3f71
fb0f6c093fb1
f6b04ffb3f6c
fb0f6d095fb1
f6f051f6f04e
04e093051095
094faffb1f6b
faff6c051095
f6b04df6e04f
097faf04f096
050096fb0f6d
fc6f8ffb1f6b
