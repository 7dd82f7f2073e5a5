0107833a
11128300
2119c2d1
312142a1
0129c269
112f4241
21350214
3137c1e7
013b81c8
113f41a5
21404183
