00bf55009f59
f56ff7ff60a7
f22f080e10fb
0e10f70de0fc
ff40a9f57ff9
0a600cf58ff7
0a800b0a700b
f59ff8009f57
00bf5c009f5c
0a600aff60a8
007f5bff60a5
f5cff80a8009
ff70a3ffa0a8
f58ff600bf59
0a600c0a500b
f83ff9ff80a6
00af59ff90a9
f5bff8009f5b
0a8009009f5a
006f58ff70a7
ff70a9f5cff9
ff50a8ffb0a7
009f5a00af5b
0a9008f58ff9
0a700d0a600a
ff80aa0a900b
f5bffb00bf59
0a6008ff80a8
00cf5700ef58
ff60a70a700b
ff60a90a400b
008f83ff60a5
002f58004f59
ffe0a4003f58
f16f0f0ec0ef
0ec0ef0ea0ef
ffd0a60000ab
0a70010a6002
0000a9fff0a6
ffd0a80000a7
000f5a002f5e
002f5a0a6000
f59ffdfff0a9
f5afff0000a7
ffd0a8f5a000
002f5c0000a7
0a80030000a8
fff07d0a8fff
0a6002003f5b
000f550a9002
f59001fff0a8
ffff59f58ffd
001f5afff0aa
f5a000f56000
f5e001002f56
001f5b0aaffd
001f5df59003
001f5affff5a
f580000a8001
0aa004fff0a8
ffa0a60020aa
f5c000f5affe
ffd0a6f5affc
f82ffd000f58
093fb304e093
098fb5fb2f6c
ec1f9d140063
14006313e064
f6b04ff6a04d
096fb2fb2f6b
093fb2093fae
f6d04cf6b050
04b094091fb2
f6c04e04c094
fb0f6df6e051
092fb2fb0f6a
f6b04d095fb3
050095fb2f6d
f6e04f094fb5
03906ff6f04d
04f09604d090
04f09304d095
04f097faef6d
04d097f6904e
f6c04dfb5f6b
095fb2f6d04d
fb2f6bfb3f69
095fb4f6f04f
fb1f6bf6a04f
f6f04f04d092
f6e04e050095
04c096faff6e
fb1f6dfb5f6d
097fb2095fb2
fb3f6b04e097
03b071099fb2
053090fabf6c
faef6efaaf6e
ebefac147054
143056145055
053090fabf6e
055090f6f058
090fac05308e
f6c056f70055
05608df71059
056093090fac
092fae08ffab
051092090faf
fadf6ff71057
093fadf6f055
054091056092
03d06a092fac
f72056faaf6f
090fabfadf6d
092faef6f055
08dfabfaaf70
faaf6dfabf73
faef6ff72054
f6f057facf6f
053091057090
090faa05108f
facf6ffa9f72
055094f6e054
fa9f72f71057
fabf6ff73055
092faef72052
f7005505308f
f9303cf71057
090055056f71
f73fa8f71fa6
ebd050149fb2
144fb1142fb3
f70fa8fa8090
09605a054f72
058f71faa08f
056f7208c05a
08e057fa6090
f72fa7057f71
09105808b057
055f7408c056
056f72faa08f
091057058f71
fa909108f056
fc106df72fa9
f71fa608e057
092059059f6e
f72fa908e059
053f7208d058
f71fa9faa090
092056fab091
f71fad092056
f72fabfa7090
f6ffac057f70
f75fae057f70
f70fa9fa9090
fa8090f6ffa9
f6ffab05bf70
090058059f72
f72fa808e054
06d044fab090
f6bfaef6cfaf
09605208f04f
ec0062140fa4
142fa2142fa2
050f6f09504f
f6cfb1fb2094
096052fad093
f6dfb0050f6f
f6efb1096052
faf091054f6f
fb1093092051
054f6f094052
f6dfb1092053
09605409204f
051f70f70faf
06e03dfaf092
f6afaff72fb1
faf094f6ffae
fb1096fae096
fae092050f6f
faa095050f6e
f71fb209404e
052f6cf6dfac
092051090052
051f6f094053
051f6efaf093
f71faffac093
09505209304f
f6efb2fb0094
fb4094f6efae
f6cfb4093052
06d03b08f04e
094049f6cfb5
fb6098fb4098
ec506e13ef90
13cf9313cf94
f6afb5fb7097
fb8097fba096
fb809804df6a
f68fb7fb6098
fb309909704a
fb7094f6afb8
09504d049f68
f68fb8f69fba
049f6afb7096
09a04504cf6b
09604704af69
07103a09904c
049f6c04df6c
f6afb8096046
04ff69048f68
046f69047f6a
f6bfb7f6bfb5
fb909504bf69
fb509709704b
f69fb9f6dfb7
fb6096fb4097
f6bfb6f6afb8
fb409af6afb5
049f6b048f6d
fb6099fbc094
04cf66099048
047f68048f6a
fc8070098049
09b042fbe098
03ff66fbd099
ec707b137f88
13cf86137f88
f69fbe09e044
098046fc009b
099044f65fbe
042f68fbe09c
f64fbbf66fbc
f68fbff69fbd
09d045fbf09b
f65fbd041f69
098045043f66
f66fbdfbb098
09a041fbb099
032f8f098046
042f6709c042
f64fbd045f65
f69fbefbb09c
09503ffbb099
09d04709a042
fbd09b09a044
fbd09a098045
fc109b044f66
f67fbcf6afbe
f69fbe045f69
099045098041
f67fbcf67fbf
042f69f6bfbd
fbf098045f67
098041f67fbe
fcc074fbd099
03cf6303cf66
03ef66f65fc2
ecf088133f79
132f7b133f75
09c03ef63fc6
fc709b03ff64
03df64fc209a
f64fc503af64
09d03ffc509b
09c039f66fc3
09d03e09b03d
09d03b09c03b
09f03af68fc6
041f6203df67
03af63fc6099
02ef8b03ef67
f66fc8fc40a1
fc609f03ff63
f66fc4fc10a0
fc209d09e03c
fc309bfc509c
f67fc303ef63
fc309df64fc1
09e03cf66fc7
f64fc603cf62
f64fc509e03b
f63fc3fc309c
03af65f63fc3
f62fc60a103e
03ff62fc709d
f65fc603ef60
f8bfd3fc509c
f62fcb037f61
038f5ffc809e
ed609412af6c
12ef6c128f6c
fcc0a1035f64
fcb0a2038f63
035f63f63fce
0a003409f038
034f63f63fcb
fc809ffc80a2
034f620a0036
036f60038f64
036f62038f64
f64fcafce09e
037f640a0038
f8afd7f62fca
09f03709e037
09e038036f61
039f62fc90a0
09d034f61fca
fca09ff62fc9
fca09efce0a0
f60fcc0a2038
f62fc809e034
f60fce038f62
f61fcdf63fc9
037f62f5ffcb
f61fcb036f65
f60fcc0a0037
fd009d0a3033
fca0a009f038
028f890a2038
032f63f5efd0
f61fd2034f62
ed709e12bf61
127f65128f61
fcf0a4fd50a0
031f5efd50a0
f62fd2030f62
0a0033032f63
f60fd3f61fd0
032f60f61fd1
f60fd1031f5d
02ff620a1031
02df62f64fd2
fd40a2030f61
035f5e0a102f
fdb07609e032
031f61fd00a0
0a102f0a2032
f5ffce0a2033
0a1030030f5f
0a1030f61fcd
030f630a502f
f62fd0fd00a3
fcf0a20a2030
0a2031f61fcf
0a5032f61fd1
f63fce031f5f
f60fd4031f60
fcc0a00a6031
033f5ffd20a1
0a2030f5ffd1
021f86f60fcf
0a402cfd50a1
fd80a2fd50a3
edf0a6123f58
11ff55121f57
0a002a02af5f
f5efd4fd50a2
0a002b02af5e
f5dfd4fd60a0
0a202ef5ffd6
02af5ff60fd4
f61fd6f5dfd4
028f61fd20a3
fd70a3f5efd5
029f5d0a702c
f5dfd6f5ffda
022f88fda0a4
02bf5f029f60
02cf60fd70a2
0a20290a302a
028f5f0a102c
f5afd6fd70a3
0a5029f60fd6
f5bfd402bf60
f5dfd6029f5c
09f02bfd60a1
fd70a202bf5f
0a402b02cf5e
fd40a40a302c
0a002cf61fd6
fd80a20a2029
f5dfd3fd70a5
fdf07a0a502c
fdd0a50a1025
f5dfdb027f5d
ee30b311ef52
11cf5011df51
fdb0a5026f5e
0a5025f5efdc
fd90a2024f5d
026f5d0a5026
f5cfdbf5ffdb
fdb0a4f5dfdb
fdc0a3fdc0a1
026f5ef5cfde
fdb0a70a5026
0a60270a5029
0a6025f5dfd8
fe307d028f5c
0a5027023f5d
027f5e0a5024
f5efdafd90a2
f5cfdafda0a5
026f60fdb0a2
024f5d026f60
f60fd9026f5c
0a5026fd80a4
026f5dfda0a4
f5ffdc026f5e
024f5c027f5c
0a2027fdc0a4
fda0a6026f5e
0a50240a1028
026f5c027f5d
01cf86fdb0a7
0a6025fde0a5
0a5023f5dfdf
ee70b9118f49
119f49115f48
0a1022fdf0a4
f5bfe2fdf0a4
0a70210a1023
fde0a4024f5e
fde0a6fe30a6
0a10220a7025
023f5bf5dfe2
022f5bfdf0a5
f5afdd0a7022
f5cfda025f5d
fdc0a5f5bfe0
01af870a7022
0a4026f5dfe1
0a5021024f5c
0a4022f5bfe0
f5cfe0fde0a3
fde0a4022f5d
fdf0a3f5efdd
022f5cfdd0a3
fe10a50a8020
0a3022fde0a2
020f5ef5cfe1
f5efe0fe00a3
f5bfe3024f5b
0a20200a3022
021f5afdf0a5
0a301ff5cfdf
07c01a024f5d
fe20a6f5cfe1
f5cfe2f5dfe4
eed0bf111f3f
113f42113f42
01df5d01ff5d
f5bfe301df5d
fe10a801ef5c
fe10a30a501e
01df5d01df5d
fe20a501cf5d
f5dfe1f5cfe4
0a401dfe30a6
01ff5bfe40a3
fe40a3f5afe4
fe70a6f5dfe5
fe907bf5cfe3
f5dfe2f5cfe2
0a401f0a601c
0a501d01df5d
fe10a9fe30a5
f5bfe5fe40a8
fe50a40a401f
fe40a401ef5b
0a301ef5cfe2
f5cfe5fe30a6
01df5d0a601e
01ef5ef5bfe5
fe40a3f5dfe2
f5bfe40a601d
fe60a5f5dfe2
fe20a70a601e
fe807a0a501c
