012f0244
1130423d
2130c22f
31320220
0131c217
1134820e
21354205
31360200
013741f7
113881ea
213801e8
313881e2
0003bac2
1ffefac5
2ffcfac5
3ffa7ac5
0ff73ac4
1ff4bac8
2ff37acd
3ff07ac3
0feefac9
1fec3ac4
2feafac7
