00f4c38f
1102035a
210c831c
311742e7
012202a4
1129826e
21300238
31340204
013941d7
113b81b6
21408190
31424173
0143c153
1145413b
21474123
3147c10b
0149c0f7
114ac0e3
214bc0d3
314d80c2
014b80ba
114cc0b1
214c809a
314c8090
014e008c
114dc089
214c4075
314d0074
014dc06d
114e0064
214e8060
314d4057
014e0054
114ec04d
214f804a
314d4043
014ec045
114f003e
214e4035
312c802e
012d002c
112c002a
212dc027
312cc021
012e8022
112dc01d
212d401d
312d0018
012d0014
112dc011
212d000e
312c800a
012c0010
112d4009
212e4003
312c7fff
012d0004
112c0000
212d7ffb
312cbff8
012cfff7
112dbff8
212cbff8
312cfff5
012c3fee
112dbff8
212d7ff3
312c3fee
012cffed
112dbfe6
212cffe7
312e3fe8
012dbfe4
112d7fe1
212d7fe5
312cffe5
012dbfe4
112d7fe3
212d7fe5
312dffe3
012cffe1
112dbfda
212d7fdd
312cffe1
012d7fdf
112cbfd8
212cffd9
312d7fd9
012dbfd6
112d7fd7
212d3fdc
3028fffb
00287fff
1028fff9
2027ffff
30297ffd
00287ff7
10297ff5
2027bff6
3028bffc
0028bffc
10287fff
2027bff8
30287ff9
0027fffb
1027bff6
20293ffa
3027fffb
00277ff7
1028bff8
20287ff5
