00e003e6
10eac3bd
20f48392
31000362
010a4335
1111030e
311c82be
0123c29f
1126427b
212ac25d
312f423d
0132421d
11354203
213781e4
313941d3
013b41bd
113cc1ab
213f819c
31404189
0141017c
11438172
2143c167
3143415d
0143814e
1144c14d
00ef3c56
10e3fc25
20d77c09
30cd3be0
00383ad8
1028bacc
2019bac8
300cbac8
0ff9fac7
1fec3ac4
2fe17acd
3fd7facf
0fcd7ad5
1fc43adc
2fbebae0
3fb77ae1
0fb0faf1
