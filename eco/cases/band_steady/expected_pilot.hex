0f217c19
1f16bc46
2f0bfc6d
3f01fc97
0ef5fcc7
1ef0fcf1
2ee9fd17
3ee43d3c
0ede3d62
1edb7d7d
2ed5fd97
3ed2fdb7
0ecffdd1
1ecebdea
2ecabe00
3ec9be16
0ec73e26
1ec5fe2f
2ec53e3e
3ec43e4a
0ec23e56
1ec2be62
2ec1be6a
3ec03e70
0ec0be76
1ec0be7a
2ebffe8d
3ebe7e93
0ebe7e99
1ebebe9a
2ebdbea4
3ebc3eaa
00a6bb82
109a7b5b
208cfb43
307e3b26
00713b14
10653b02
20597af7
304cbaea
0044fae1
103cbad8
2033fad5
302dbad2
00277ad1
