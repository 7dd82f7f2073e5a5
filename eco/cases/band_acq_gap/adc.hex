1bd21bfd0debf8c2
d227f13401240044
f60420dc611ef1d7
eef3ed070ceed8ed
1db7241f26141ae7
1bfae80ce8130e0c
03dc1d2ff5c7ede6
f20ae2e0d6e60ff8
1202f3d1ea13d328
2629f10f1cee1d0e
15070f0b23581cc1
0805d30d06f72f00
07f833fa4a2bef05
0941f02ac9f80229
24eb0006162de9d6
af1414fae8bd0344
f3f3eae43921dc18
f239b82de70aec0f
ead4fd11e0e53def
df26d901f40ef21b
eee908f80101f414
da190335ed093124
1dcb21fc360420e3
e414d1edf51e37d4
ec1725f22120f4cf
2008ef1e061225f9
ef0b1122d116ed0b
1711070bd1a3fb36
1df323f817f701c0
d909d215ec091e28
f701121b410c00ed
af1714f9e5be0544
f3f3e9e53a1fdd19
f439b92fe70bed0f
e8d5fe11dfe63ced
0e2bd60df30dfdfa
13e11e0a232d170c
ee47c41707fb1f07
0be636f70219ecce
e71b01fc0403193c
ed373ff2250dd8f1
ee25d9e90607ff1c
1ffa0ef5ebf50103
d1eac403d2fcc510
18fc40e60a0bceee
0e212e1cd6d7390f
eac2e9f506f813fd
f339c6f3e9e12a12
e11ff1f842d8f7fb
e2413b24cffde610
f42bde05141b09b2
102bd60ff30efdfa
11e01e09242c180b
f048c51907fb1f06
0ae635f50318eacf
f3fff0f7d4321028
04e2f61e27cfbffd
151a0930e6e51b1d
17d70833131818eb
de15ba1fedd0faef
16f4ebfb1a0cf0fb
1313dc0ec7001212
ecde39201c282fe7
23f8ed0ed60b06d8
1ae021ce03edddd8
f51bdef7e7f719f0
25e10aec0b0cc5eb
cf3cce0de01f02e6
c8d112f34ae8d0b5
e224e31a390bf31a
ffc02b090c121bed
d7f21ef6e8e9e61e
192b0dfdf215e7d5
2bddfbeb11f908ec
f2dc2dc3322515cc
f031de1809f51625
fcfa06bdf0e90bdc
1b24f209bef0f613
0bdce7061d1700ec
c80503d8edf317f1
fba939ca3a47ed06
fa26034affca2d42
f8bb23fb1ddaf2d6
20f9ddf701cff8f0
ecfa29d4f3d217fc
dc19dcffc1f01519
13382b0324e6e2db
fafd05f4f9e8e710
08f110142bc3efe4
e0320f0ae50b44ed
f7201817ef070bf3
f231df1909f51725
fcfa03bdf0e909dc
1c23f30abdf2f713
0adbe7071e1600ec
322de7e5cbe4403f
0bd83be923fee3de
e43be11db208fc21
09f108ebeee7ee13
081bcf28f70d0f65
25f9ffe33de9d007
e1e7f80424dd09ec
18f8f915290e3bec
03f3ece332d90211
0ac62910060cff1b
00172c12fafc1837
efe533020609ded8
211dfd05cdf8f3ed
35d123b12207100c
ebf30314fc1a0a2b
d30502f33106eb16
332be6e6cae6433c
0ad73be623fde2df
e73ce21eb30bfd21
08f107ebede8ef13
1afcfa19f5040b00
00dc1aee1adfc325
03390507c30f04fd
2aea2e0a28f0e4e5
3b2ceb28daf60615
ffb70ef8fe2811e5
f7d4d4f820094317
2816f310d601dced
f612eb2beaedf9ea
0b92eebb120ddcaf
f101edf0fce412f2
f9cc211f0b1ffed6
f1eac72edbd8fe3e
fb06010134d91e02
fbfeedfec4fd3220
06effee61bed40f1
1afbfb1af5040bff
fedc1aed19dec427
06390506c31104fd
29e92e0828eee3e6
e903f208ba0f4609
f6cbdcdcf805eedc
1321030eec0e0307
fb392be8d7eb2500
2c13f81bfdec2619
cd11e0e010ffe8ed
f6340f07eadd14e5
1bef11be0b14f5f6
f5fee6fbc8130f1f
1df8420a25d7ef0f
d628de1b090b0314
ff201ee7223fda05
2c52f903d026dd30
0be8f3041916dde3
f7459eecfde81c40
2fd6130f2f0626f7
e904f308ba114707
f4cbdbdef805eddd
1420040eed0f0307
fd392ae7d7ed25ff
fb1cc629ee041220
ea0ef5f90e191406
ddd1f732d5dd1800
09acf2ab01e8061e
e42da909f9262820
f5f71d23f920f8e4
deebd4d4effd3e0a
2df020001903fdd9
fc6e1208c305280f
180117e119f706d0
fb13f51c0826f900
edbaf1050d09050f
0af41418baf41209
d5df0605fb03cfcb
0627d9f5d4cf0022
c81af8d911defafd
fc1cc82bee04131f
ea0ff4fa0f191405
dbd2f933d4de18ff
06acefac00e8071e
271af0f9152d30f2
efc108ed461efb0c
f04c13f9e211022f
05e10fe5f6ff36dc
fae3f4fd081310d0
2afc05cd0311f9da
e50fc517e428ff2d
281713253053f2d0
ed3ed401d7fd411c
eff7e5ef0903e900
e310f419fa0e012d
d800fc0005d8fd0a
3329e324e2d12321
fe2d3fe133efd3f3
022dce2ebffd20f0
f7d3d6f7f50c0afb
2818effa162c30f1
edc207ec471bfc0c
f34c13f9e312042f
04e10ee4f6ff35da
10dfd82cf6e0eff0
0fe104d127eaedf2
f11fff0b00d23d14
cddd06ee2415051e
d7c4d503e23641ce
1700121227dcfcf3
2c09c00be405f419
ddff1ef70a2bd9e6
e038def405eee924
f7d6dbd63fdaebb7
0c2df91500f2d718
01ca01c708d702d9
1028f41bef060df0
1416e52b0a07d9ee
094f0312fadc4a09
1fe425f92be8f6d4
0eded92ef5e0eff0
0ee002d127e8ecf2
f220ff0bffd23d11
ccdf05ed2513071e
001bf71006ed3725
06dad0253924e3e0
16050310dd07fafa
1dd808101c20e0fb
12080126ee3511d7
f3dc30bcf4e4ffe2
f115dfe2c0eee027
2f0a11dff1df1ddb
f314ed28fc342a1a
270816da4b31cf1a
132c141fe514c029
e5e5000a0cecef01
2b19e91de2f8fb49
04eb1cca3132eb19
150acff40b092c1f
f2e32202eaf2ae20
011bf71005ec3823
05dad1273b22e2e1
1604030fde09fafa
1bd7080f1d1fe0fc
ef21070f04f21c17
15e2faf81100e2fa
ed11ea1be2ee5109
24dbf5e70d1115ef
d62724f59a3d1423
e922e8e20704d206
fb0efa021cfa0ae9
0ed94de014f3e901
f43af1feeff04526
dfd10accfe0908da
f4cafff4dcfd251a
aecf04e138fc06fe
2af8c5f6ef26a704
eed322d5290202f2
f6f9ca2802e839f0
e3e70a070ddd0dd5
f021070f04f21c16
14e1faf81100e2fb
ed11eb1ce2ef5106
23daf4e80e1115ee
de26e429defa0236
f7db08a906ee00e7
0b4c2aece6df1828
09f223d519060815
f6ddf31e102202e6
33fa20f31a24c9cd
f23af01bfce12bfb
1fdb2ae0eafef50d
1bf30207ea3d1a00
15e305ee56fffe1c
0df025cbcdf93733
e0e5e3ce27ec2e0a
263fe1edd8070e03
d0fc44fcfdff07e7
fbf9ea1cfd024230
cef6070e08e6e001
df27e62adefc0436
f6dc05a905eeffe7
0e4c29ebe4e01a27
08f121d419050915
ef0818022b011422
efbd0dfe0e040510
151afb1ed1371a17
bcebdfca2bd8d7db
f2fbde0cd3f532da
02d703da0621e6dd
1517d231edf4d025
00ad1fd1090a01ed
08ef12390d0718c9
09f103ddd818ccde
20f706e1dbe91126
3b04dffd39ded00c
fa29d407e406f028
14e2250b1f0deaf7
03ddc2f0052d11ec
ead416fb5df2f9ed
f00918012b001521
edbe0dfd0e030610
1619fc1ed3381b16
bbedddcb29d6d6dd
16df0f00f61e2615
eae702bb010027f2
fb222b1e120a4a06
112721e40b190018
f826f834f6fdf5d7
23dedaf233fbfde8
e221f5ffe2da27d3
e7ee310e0ffcc8f0
f510b718d30fea27
0ff9fae71de409f0
1605f8f3ed323e19
cbec2302062c00c9
3df31c2febf22a09
e9c43ce30df7f606
151eed25b42d2200
2aa9032205f3f3c2
15df0f00f71e2614
e9e7ffbb010027f1
fc222c1c12094a04
122620e20c190118
f4222e62e0f6163d
e9ea1ee731e6fd18
102e1b13ef0f3dfa
ee1af0f9e700c702
de10d119ea15e0ef
e90509bae007f413
0509e9da07f12f3a
0ff61028fc2f0ee0
0f24d918dd152011
3d19fbf50fd10be9
184a352ad7220dfa
e6f243e008df04e1
0e1ad618f6f30bf7
f21618114cedede0
1233feefc0e12e09
e8c506de14f8dd15
f5233161dff8183c
e8eb1ee631e5fe18
112e1b12f00f3df7
ef1af0fae701c704
130502feece1002f
f4b3f41d05d9040a
da1bcffccf140df9
2af11a131de4f9dc
25ff1225381a3409
d9b71901442e0723
25f2084ce01947df
09e61bf7f3e7f017
1a43e4330ae40dd5
10ec1a06fb0ce2ce
00d50b04c3153afa
dfe71af21423f3d3
1e26e801ce182524
fee4edc233e009e0
fbe41342f4fff22a
0efffed603e8e5fc
130502feebe1012f
f1b4f51d04d8040a
db1dcffed0160df8
2af01b121ce3f8dc
01f405dcca23de20
fd08ef0cf4e5e906
3425d320fbed2b06
26b92707281305c8
0466f218da2b10ef
f8eef4f6fb26cfef
f6350813f1f602d5
2d00e5eb0afedffd
2121e1091b031c2c
f1f8efe832f0e90f
0af9ff0dcf0525fa
cc2d4acf0be1fe0d
1b32d60ed7ecd9fa
e224fcd4e7d9a9f0
d2200138dc022f20
e4f2e4d11ee303e2
01f404dccb25e021
fd08ef0cf3e6e907
3524d522faed2b04
24b72805281103c8
130b0205ee293048
08c51f15ff01ee11
16f81917e5220b14
f12bf0ed0bedff18
1306d7f6dd242fda
ece605f12f04c3d4
1d1c32e9011d17ed
17f3ecc3dbd3f8f9
2336fe0afa07fc07
ecb60efe4708f3ca
0fe4e809f9d90cd4
fc0821d01b41d4ee
f231eb2ae313f3f5
e4df17ac07120e33
1607faf603122048
3cdf1bc43de4e5e5
140a0205ef2a3247
06c52014ff01ee12
16f71a16e6230c13
f32befee0bed0018
f2f3e220051216fa
ec0d3609010f03e9
f81ee239d80a5602
0ee3f30134cafde4
18eb0706e31835e9
1f0c14fe1f12d6d9
0b4e1d1eee532220
150ce8f9041000fa
3810e91207f727fd
eddaeef937fad10f
fdf10201de2329e8
0afb26ed2a0dcdf9
4317f0fff507e71f
efc00cb3c72f10f9
0243f748f726b7f6
d5e0db012b05eff5
f1f3e321051216f9
ed0e3607010f02e9
f91fe43ad80b56ff
0de3f30232c9fce4
ff0b1528f100560a
dbdb05ef28ffe33e
d9f6f8faf5fe1311
02e31c26120f1ced
ccfbfd3019170017
14ea04e73af9e9de
17dfe22ac5f9feec
e2c716eee1cf3702
02161815eefe380d
dbd3eced45c8d2c1
0d0af5f01f2d220a
f715f9fd03fafd04
1efaea06da111fe4
cbdc05cf0616d7fe
5218292bfe1afa23
21b93eca280ed217
ff0b1628f1005707
d9dc04ef28fee53f
d9f7f8fbf5fe1311
01e31d25120e1bec
133be01fbafd28f3
e5efe1d715c2e9c7
10221be8e5e4fd22
f9f2ddb022f4d2e9
e9edcc301d32fbf7
fc1ad6c726e5d7fd
241cf52cb5052b1e
e9f312e211f3f8e7
1e0fdae7d60514ff
18d219efffc6031a
1f1d0c0607204add
e6c01320dc4824f7
2ee2f1f7060c28f0
0915d6d5fcf7d6ec
f825e008e603dff6
15ea16f40f06e410
153ae120baff27f1
e4f0dfd813c2e7c8
11211ae7e4e5fe22
f9f2dab122f3d1eb
