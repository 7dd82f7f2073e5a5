00624505
1062c501
206344fd
3062c4ff
0015053c
1fc30528
2f7984cc
3f350428
0efb0346
1ed18238
2eb80104
3eb33fc4
0ebebe8a
1edefd61
2f0dbc68
3f4c7b9b
0f943b10
1fe27ac3
20307adf
30823b28
00c67bc3
11003c9e
212c3db0
3147bedc
014f001a
11434159
21264281
30f90386
00bc4459
1075c4e7
202b852a
