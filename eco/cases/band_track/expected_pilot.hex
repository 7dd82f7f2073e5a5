00bf0368
10d58370
20d502f4
30cf032c
00c4436d
1055c4c5
2f628470
3ec6ffe9
0fd8fb37
113d405d
2f4b83e6
3ff3faf7
00a6c4b5
1f4a3b4e
2062c4df
30503b0c
0ecec151
10dbc439
20ee7cdb
3f863b6e
0ec4fe73
1ec7c16b
2eec0304
3ed682d0
0eb2803c
1f06bd30
2035ba96
31523f9a
0fed0518
1ed73d68
213a3eb2
3f114391
00ebbbd6
1ef6036a
213cbf08
3ef4bcc8
0fa084dc
114b80fa
20a67b2d
30a27ad5
00a23b8c
1087fbbb
20817b3b
3076fb2f
008afb31
108c7aeb
20747b5b
3094fb69
00873b4c
10837b35
2098fb43
307e7b75
00737ac3
107d3bac
208bbb5c
3084bb2e
009bfb51
1073bb5a
2088fb33
309dbb2e
00977b29
109a3b14
209d7ba1
308d7b15
006abb54
10a2fb4f
208a7b7d
3095bb5a
0071bb4a
1071fb5f
20777b29
30807b1f
00777b3d
1079fb29
20847b79
3076bb20
007b3b98
107b3ba2
207c3b60
30823b7e
008f3b80
1076fb3d
2082bb40
30707ae7
00877b11
1080bb1e
2099faed
30713b26
00837b0d
1079fad9
208dfb5d
305d3b40
00847b1f
1079bb3e
207fbb68
3087bba6
0070bb10
1081fb2b
20803b46
30867b5b
0077bb1c
107fbb16
2067fb3d
306abb0a
0072baea
107cfb77
2069bb28
3086fb57
0076fb3d
10827b65
208c3ada
