0130423d
1130c22f
21320220
3131c217
0134820e
11350204
2135c1ff
313741f5
013801ea
113841e7
213801e0
0ffefac5
1ffcfac5
2ffa7ac5
3ff63ac6
0ff43ac8
1ff23aca
2feffac3
3fedfac7
0fea7ac5
1fe83ac8
