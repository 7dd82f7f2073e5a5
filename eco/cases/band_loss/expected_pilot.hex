00df83e6
10eb03be
013f418d
11444153
0144bec6
11413e86
213c7e49
3138fe1b
01327de1
112abdb0
2128fd89
31213d5e
011d3d40
1117fd21
2112bd04
