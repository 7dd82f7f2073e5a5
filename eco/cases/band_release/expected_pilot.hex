006284fe
106284fe
2062c4ff
30634501
006644f9
1065c4f9
0063c4ff
10624505
20638500
30634503
00654501
106584fe
206584fe
306484fc
006544fd
106584fc
206644fb
306444ff
0064c4fb
1064c4fb
206604fe
