006344ff
1062c501
206344fd
3062c501
00630500
10620504
2063c4ff
00634501
1062c501
2062c4fd
30630504
006384fe
1063c501
20630502
306504fe
006644f9
106504fa
2064c4fb
306584fe
006584fa
1065c4fd
2064c4f7
306604fe
006484fa
1064c4fd
206404fa
0062c501
106404fe
206344ff
306304fe
006684fc
10648500
206584f8
306504fe
006284fe
1062c505
206304fe
306384fe
0061c503
106384fe
206304fc
306584fe
00654501
