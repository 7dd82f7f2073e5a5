000c413f
100c413f
200c413f
300c413f
000c413f
100c413f
200c8140
300c413f
000b013e
100ac141
200a8140
300a8140
000a0140
1009413f
2009413f
30090140
00090140
10090140
20090140
30094141
00084141
10084141
2008c143
30074141
00074143
10064141
2005c145
30068140
00058140
10058140
20050142
30050142
012cbdaa
0f3e44fb
1f73c52d
2f7d848c
3f844515
0f9484f2
1f5a04da
2f8f446d
3fb74503
0fc10556
1fb5c591
2fbe04f4
3fe3c511
0fde44f9
1fe68564
2ff18564
3ffcc55b
0ff2858c
1ffbc4e5
20038548
30028534
0fea4535
10010556
20080532
3fd14539
0fe5058c
10114569
2ff90546
3ff88580
0fc4c54f
1ff1459f
2ffb05a6
300285aa
0eb93ef0
1eb5bf28
2eb13f64
3eb2bfa2
0eb17fd5
1eb18014
2eb2403f
3eb24077
0eb4c095
1eb4c0bd
2eb580d8
