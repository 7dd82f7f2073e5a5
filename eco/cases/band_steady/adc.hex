5e16340f29f5eccf
fc22f7f50601f4d1
1df90c142ff112f1
2b3c0b1bf605e918
2ce3dedc1fee17d0
0c4fda33cdff010a
1acf1422ef0dded2
fa0bfef5e0042a37
10f1e0cd1a381206
241eeeea01d4e40d
f30f41d606f8c023
eee7e203d8ff081b
2af62813e90b09f9
f434d83ee108302e
f3fd22f3282ffedf
00c9fc06d900ed1d
20ff04c9000c05ee
28d7c619cc01f5ec
160820ede81ee7c3
102b330df1093a22
fcdf16031907ffe2
eb11e719c6040729
0bc61d1423fef8e5
effae6dcf13b2436
1ed629fd36fd1506
be47e53723def72b
edeb3830090504f9
1df11d06d2d42917
0504181f014efb08
f33fecff030c21f2
18aa1acf13111b05
fec9fd07d901ee1e
20fe02c9000c04ee
26d6c71bcc03f4ec
160720ebe91fe5c4
f345c8e2c0e82c1d
17d50e0df314f7db
f4f2050a07fb1df6
25041ede28e8e71c
090fec1cca17f733
02e704e315032d05
0002f1cbe647dd57
06e529b72710e9e5
a208e52ff7cf0cfb
00dafcf50deffbeb
01e1f9081ef3220a
e7e2410109f5260d
ecef02dcd5fe1812
f7a728e3253b1cdf
1310fa0c02c02c04
edf1fb110a10d9cc
f645c7e4bfea2d1b
15d40e0cf414f6db
f3f2050a07fb1cf5
25031ddd27e7e81d
dc11e62ef7ffeed8
f81d22f21d22fb07
e40be103eb4b1408
14f521ffeb1007d0
102bdc24b0070216
03fad7e71b12f2c0
1e231b1602e807ec
d6ba220208fde0d9
055909dc000a0b1a
25c44be8093329f8
f6f3dc03d61cfc1d
dde007f717e8b2f0
e801da080ee3110d
2026e6061829ed04
c202072de70b0e3a
f9ec3d2c393500d9
dc13e72ff7ffecd9
f91d21f11f21fb07
e50ce104ee4c1408
13f421feec1106d0
e215b91203f207ed
e8d4f6e327c0e3f3
fe22ede402f02e07
08ee3fe2281f1af1
e61bd7fdebfd100f
06f121fc380decdd
352814d4f6f1e629
22e50cdc4d0a2cd7
c913ccf603e5e3ed
3bc509eae5fd20d6
090dc912d3e3202f
130ef2ed30e7c20e
4333111fd3c12d1f
fcf605f7e7e4dbf6
11e9fefaea29f72d
1f16f9dee824dffc
e216b91402f206ec
e6d4f5e325bfe3f4
ff22ece401f02e06
07ee3ee0291d19f0
1136e012ffc7080d
2319330206e4caf0
d8fdd6e2de000922
06ea06fb14f8deee
f331f61ff7d0f011
40d4e63103fe07c2
ee19e3f2e8ef0f15
d4faf7c7e8fd0a98
07fee401e7ed1205
09c434f1310ada2f
0e3aea0412fe1e06
f40522e82df83a27
22070be7ece9f91b
e8080ffc2ef2f8f6
f41aea33040dffe2
25eff4ac58ecc7ba
1336e113fdc7080d
2418330005e4caf2
d8fed5e4de010a22
05ea06fb14f7ddef
de16ca09e8f8262a
2c1b06fee214e405
064ebd1b2ab92027
f6e223fd13f5fcd0
d5cbe620feeee600
36f604d33ff2e707
1b1d2e33ef0e021a
fedf23f3ee06102a
d6fdf5f8e6264f34
eacf0bfa5003e6e5
0419def5e304f611
c7f3f3e317190703
06f702ffe315f419
f3e5fc120a3018f1
0b19d319d4260746
04b211153204d819
df17cb0be8f92829
2d1a06fde316e406
084ebe1e28b72126
f5e323fc13f4fad0
fe13f133c3ec2afc
080f2db13027f8ce
4628060ee6fc1c27
2e12fc0a1cf8f6c7
e237e50bf304140c
34ff0709e620cf23
391514fa09c7c129
f70e000c070420f1
fb2902e7e7332de9
c3ca1e120df1f7cc
db18f628f7200207
01ea3ae72c0fc204
d716dc02bb0e0e20
f9132501fefbd6e1
f24cd73ceef4e6f2
11e9fd0205000ff0
ff13f334c2ee2afa
080e2ab03125f6cf
4725070de6fd1e26
2f10fd0a1cf7f4c7
0b050812e9fc2309
14f720d10bf213f2
fe51e416eaf9fb12
d5e219d513f3f4e0
cfc3fe18c5f839f7
05eeeb0b0a2c10d1
0431d6e4a906f31d
15dcfff2361244e2
f00fda361b16f52b
f6e901f3ecdfff19
d80facece8e20b21
fdf3d70df502e004
ca1fedf4fa0b4a37
c8fdeef52312e600
2c16f827c9ef28d9
00d546f7f2f4cae8
0c050812e9fc2308
14f61fd00af212f1
0151e517eafafc12
d4e417d412f2f3e0
443ad8ecd9e60014
130c07e24210fddc
44f91c08bb27fa16
28f909eb04dbdde2
dc31e326ec37f11f
0ef0d8e31725e606
c3e1fe16efe9d01b
06e21d0035070700
1309d913f7be2aed
e8b8faf8ec11c3d8
f13be8f9e61a1616
13e630d7f2f5dbe0
241de52bcbcff4f3
11e3e321e1ded003
fa08b404ee1b2b1e
030619eb010c0aff
4638d7eed8e70114
140c06e2430efbdc
44f61d07bc29fb16
28f809eb03dbdce3
f02508010d1e173a
fcc90cf7fc00bff6
23fa1e20f8fe183a
0f1510e11619fafb
00f5df2003ccfcee
e2ab23ee0d23e0b7
f306cd091c2324e5
0e2d070536e8e2f1
053ae50bf4faf0e7
fbf000cd2dd01cef
bc1d0026d328ec0e
08e42324321f13ec
3affefe703ef0d03
35ca230c6728e3d2
280d0a3ce80e120f
fadb16ed09f4d616
f12608010e1e1939
fac90bf7fc00bff8
22f9201ef7fe1a39
10150fe11718fafb
b419dbf1b208031b
0dfbfbf119e50105
3b41250bf3ee37f8
fcc906fa0f1013fe
1525fffb1aee2404
c3ed19e614de0dca
2cf71132df2c29fa
f8f92cec15e00800
f430da1605dc0de3
19ea240d1a0bdfa8
2108d30de2f31d40
21ce0f0a00dcfa17
0642011dceeb1d23
132e0ddf28f912e5
bc0b230e03e5001b
ef1b3fd01315c61b
b51cdaf3b20b041a
0dfbfbf118e40105
3d3f2509f3ef36f6
fac906fa100f13fd
04280c12bc0fe94c
30c0e6cf1302c10c
fee3e701e1e302dc
1ddd1cf0f4fbd913
0712e613e90f59f6
2ed0eed8fef1dcf8
001b17cdcb23f32c
ecd814041ff7d1e7
091beb39b0f6db07
f6eee5e20df2fbdf
3619e13601001535
e1140f17130ed2f4
0314da15fcef2418
f8e20f1ae8eb550b
e7fbd634dae20bfc
e5044000fa04f0e0
06280d11bd11ec4d
2ebee4d01301c20e
fde3e702e0e401dc
1cdc1ceff4fbda15
f6e8ec12dc05ea0b
f8db13e2030805ff
062afa1cdeefe840
fa01f2f41bfafdfb
ec3ef73202131127
cfc704ee19fcf5fb
0042f20c123214fe
0e01081aecd50609
1d330013c3fa3bef
15cd34d42ef9e0fe
1ae5fcdea3ed490a
ed2dfbdebe2c25d4
1c25ec08f2de2325
332000dc46e5d2ec
e329e11fdf1f4322
f2ec280ffe190626
f6e9ec13dc07ea0b
f7dc12e1030805ff
082afb1cddf0ea41
fb01f1f41bf9fdfb
ec24ff26110d13f4
e813280f5b2dd916
1913ef18d8ed3006
f50735fa23c91022
022cf3f1cffc242d
000b00b629f2e004
242b30dbff072331
1fed100b15d2d9cb
f9f6eb1d0010e72e
ec081e1b071ceffb
2c24c529e223d703
f4ce1acf0c2be402
db23142828cd0b3c
1202d2ff10e5c9f1
fe2dca10ed0ef0ff
04c3eac71af4f509
ed250026120d12f4
e813290d5c29d917
1912f019d7ef3004
f50835f821c81222
c9dd161b0bed0f27
fce51fd8f9fd16d6
14ffcdcfe3fe0b15
fff404eff30be4e1
b805e850ff2e190e
05ffec093fd8f7fd
2846d130ea042d0e
e5e4221f39f4efdf
200b0610bf064311
cffc13d9220aec15
01112f2003e81c13
f0ea35e51216e225
f85bf216ed1cf4f8
01011dd73be02ce9
dc4812fc081b0b07
c7fcf912042acd0f
c8df171a0aec1026
fbe51dd7f9fd15d5
14feccd1e3ff0c15
fff403eff30ce3e2
1010e82b201c2d25
15d31614040af7de
050705f5d9f01af5
212a0af10e0df603
2a3605ddf7e00402
fed9040114eb00f3
fde9c61c09e946f3
15f6caf23bfdbe0b
f432ed40d50dd331
0fe7dceb2ac007e1
eb60ea31ef244f07
09ff040c2ce9d7cf
0cea081204e0f2e9
ede52ced1bd801e6
360ef5270cfb08f5
bbe83bc53f0d0403
1010ea2c211b2f23
14d21714050af6de
050705f5d8f11af4
22290af00f0cf603
090d2747d9fe42e1
2415eae2dfe7ecd8
2723f80a0df20538
ecf3f7f434fde512
07fcde00bd112022
110f1ae129ee1a0c
e808ac04dc3d40f9
e5d802f31d050212
2f40bbf3d7ea0907
e8d5fbe7d4c5f90d
e901e530c5d4fb1a
fbd00004ec0fb7cd
f616153105e4133a
0edb15f329e7211f
04150304d618ed11
d7f1f2fcf606c602
090d2a45d90041df
2514e9e2dee8ead9
2922f90a0df20738
ebf4f7f433fbe612
1b1cfc21eefdd71d
01dfefcb1af1cee9
10ecf509f4f92cc3
e4d3070d22e1b3e5
e139f81f01f3292d
0ac234e930fef307
20041369091b221d
f4d7eed51afde209
1e1dbeb5d2f42a22
e5e9e3e5420b15f8
0109cb04ddfb3ced
fc0c01d729f2fa06
e612c510fcffede1
0acfdfe613fcebd9
e9d302ea1a2af82e
df0601fee9e81901
1c1bfd21eefed81f
00dfedcc1af0cdeb
10ebf609f4f929c2
e2d4080d21dfb2e7
ed050311f438f90d
27da02f90cedeffa
171bee15f0ed0006
d6fe14f540c4f4fd
48f10316e1072016
dd0f00133907dcdf
d915322f1f0007ec
d4fe2ddbf5ccde26
fffff306d4d70cb7
14d10a1d25010af4
0f31df0dd90f2236
06df13f220d2fa14
d113db3cc8c74bf5
e9ede9f2dfe5ffbf
051cd51801e21913
d9cbe1c0f602dbc4
ee060410f638f90d
26d902f90bedeffb
181aee16f0ee0006
d6ff13f43dc2f4fd
f31fd913fef207eb
11e3f4e0e60a0012
0c23f105e51f45fe
e4df2cfafbcacaf1
f81f0104eefe0b24
282804f7061ff1f9
2d550d169ffe09f5
ce0200dbdae323e2
102fdef5d633f515
e7f2dc14350f1acb
12f80053cf092729
23d807df33fbe81b
f3fdf602e8226403
b5fef8d50b1bc218
f7f6e20ce8e9f60d
fced04dae0ccf9ff
f41fda14fdf206eb
10e2f3e0e60b0012
0d23f206e62045fb
e3e02cf9facacaf3
f4debc02bb2113f1
efe6ff200e04d729
060717fec2431635
f3eaf7f4061713cd
1429e36ddb280fce
09c5eef6f20b1802
050d203bdc1a13ff
f8eb24d500f4d60c
c61914e7cf0212ee
ddf50df509d102d7
f81ded41fbf51004
dad711a4011ecbfa
3a03e9150af61b0e
0709e31f271107bd
0a2dfbf205162906
db04180103f6c403
f3dfbc04bd2413f0
eee700200e04d92a
060617fdc4451834
f2ebf6f4061711cd
3332df14ebf30bf2
11080f15280fd3ea
0111fc26f7fb092c
350f0dcb0901d727
2a38081ef81331f9
1de7cf9f061000e1
f424fc0ff6fe2813
fff83e1626e0eeeb
54f81e46da54ea28
e1bc25ddf0f902fe
0d120a0cfe320bf6
1100fb241a02e210
d824f4f1d53633e7
ebc3dbfaf61b06ef
38e2d9f7d60b0dfd
df1b08cf160bdcfb
3531df16eaf30af1
11070f15280ed3eb
0211fd26f7fc0b2c
360d0bca0900d929
2125cf0ccacde503
f0ee06eb14dd2eee
241af225f8c100fb
e6f5280f1cfff42f
3e0dfb26cb173ae6
0ffde1f11fcfd5d8
fbfc170e13de1c26
0b1b06f403bad5dc
114b162ac4dffe25
e6d505c70d0ec1fc
1808fa02070c59f9
06e1efea1adcf9f3
0f0fd7ff0022d80e
10d4f9ec13fbbde7
dcf0e707ec4900e2
f4fae7d5e1dcdf2a
2324d00ec8cfe504
efee05eb13dc2dec
2519f325f5c100fb
e6f6290e1cfef630
16380c16e7e1190c
fbd2f1eb4911c642
f1e3200a30ff2216
35f522d5f6e7cc2b
f8060421f3c2f4f4
f8da1be820d5d0d3
0b140c0f091ae608
edc8f1d005ddf315
162de9deeaf43713
eceefcf2ec47efd5
1dfee226dc351100
06fc0a1417bff200
3605ed08de39d4f1
cdf9f3dd17e6ca15
f7e8fb0fcc08f520
d6f30ec714cfd9ca
18370d16e6e2190b
fad2f1eb490fc944
f0e4200930fd2315
34f320d3f5e7ce2c
0fe3da25ea101ef4
26f60add3df9e5f8
1e0a023037de23e4
f10ef6c424ec07ea
f21de1ead906f83d
e3e704b622feed2c
1d10f3f2093c0ef7
f7e0e523febedffb
dae7d2ebfc12152f
e6f9fff00d10d6bd
22fdf01fece61822
dca3e7ea1acfe113
fe37f80a03f91c03
c10bdc10ffcae711
ff0e0d50d01415b6
f1caf7e7201d0301
0ee3db26eb111ef3
26f408dd3df6e5f9
1e09043035dc22e3
f20ff3c423eb07ea
ed0be3f5dae01eed
f10201ee040df4e7
4220174f0c1809dd
e8e7e52f09ecf2df
2afcf310f9560efc
a8ea49f82517090f
0518172ad1e522cb
efe3f8cf03f901fc
e5d9ec34e21fffe8
f0f7decf20cdd90e
e8110810ea214409
c3d30eed16d4e2e7
0be6fa00f7f810fa
15f720e8ed38d9d8
0132ffe5ce37091d
24c9dbd1e8e8dfe0
ed0ce2f6d8e11eec
f20300ee040df3e7
441e1a4e0d1707dd
e7e8e63008ebf1df
053ff214e8d93a09
e40bed1034d7e426
c3f8fd26f7210c2a
b5f110fd16172616
ee532c11fff700ea
02f5e60bfa05e104
2af8da2619e814e4
131437f30e10f108
21ec131ef11d10f9
f9fdf0d6fcdee3f7
152b012ebb1b0c41
e4f0079f4eebc815
1e1e281b00fc47fd
d4de1b1517c422dc
00fb010c212a240e
f0ee12ff03c5e907
073ff315e6d93a07
e40cee1133d5e527
c3fbff26f8210e29
b5f410fd17162715
1707c514edf3432d
01ea01d4170adbe3
06110bf3e6262ac8
050fe603eaca04f7
1d04f625fd471c16
00f1f7071cf8f7bc
0bfff3fe1f2b11ee
fe1507f32a441025
09501a2b1e1af711
03e53ff4fbf7bf0d
51f9342ee71d1cd2
e5e7f5c6f1fff7ff
1112ed220d16dfcb
f9d9080f56ebe11a
01ff0f3dc5151c1f
dee6defb2a0edce7
1706c616ecf4442b
00eaffd41709dae4
07100af3e82728c7
060fe704e8ca04f7
40fc0d0d33d648ed
eb0efcec111704ef
1c1df726fbe94752
f7f92f0934e2d204
1b16180d053cfba7
0eee24e4ebf7cc14
1ce5f914ea1ef407
04fade0403de011e
16211d19e53f100e
29ff1ccff3f9d4d6
0038e739f23e03d9
c1fa10ca37e7e3e3
23200911eb1ffbe4
d6e9df291d11cbf3
ef1d2428ef00dc09
0ef8fcf234fcf5ff
40f90d0d31d547ea
eb0efbec121603ef
1d1cf927fae94a4f
f7f9300733e0d206
d74b1f13ec3a1825
f32623b807d2db3d
1d00f50cdfef2510
cdfb0aed11e9d515
1a070109072b59d1
ecc2fdee0aece40d
13f71b2ddb1308f1
fd0424f21f04c127
e1e50ef0f705fa08
02e7f8fffc08feec
2225f317c624e700
8fe8f5d7fce907ca
02081b06fd092612
e0fbf3a1f2e9f2ee
1f14f3caf1ecc7e6
28eaf1e20401d1eb
da4c2012ef3b1924
f52621b705d1de3f
1dfff50ddff0250f
cdfd09ed10e8d616
f1d7373ad10bdd1b
cfd805b617faebd3
153dc10ef3353e17
f21817f902f4cff8
0506f1fec9f11804
df0ce5c4fadfe3d5
2423f0fbe8e303cf
f4ed04eff908c711
11010b30ec2416ac
da1a052302c40fd6
f0550612f41432d8
e5db00080306d303
200cf62820fd22f2
0409efff3be2ff2d
030937fce40af4f9
f0f7f0cfd5c705ea
efd83938d10dde1c
ceda02b617f9ead4
173cc110f5353e15
f31817f902f4cffa
feed016af46f23c0
e1f9fcf72a02edf1
16162123e30d2706
fde6f2d210fcf406
084107ff040a1afb
0aefd701e306f406
0e1b17181bdd25e9
fedbf72912dcd901
20e3e40adb212426
03ff41de041ed5df
212f002c04160ff2
dd02cb0324c8fe25
09e8ff38e028db33
e0bc04f603f5edff
0bcbd613f502d5f9
c402f2100ef5b429
fded056af87020bf
e1fafcf72b00edf1
16152222e30e2805
fce6f0d30ffcf406
24f41903bbf8e5d1
ebe31ac92eeff0fd
1221dc1bdc181afd
0a12edcc12fcc710
13efea3fea570623
040ddb1203c4e319
12c8f70d12f32dde
f5f9e1feec12eb30
4b1df4fe0923fffa
e1fbebe0e90216e3
1a2cfc12cb0f52dc
eed8c6dd00f9d3f3
0b2dd1dae6f31113
ff0bf6dadeea1c04
fd0a0d30211b01e8
eec1f00129dac3ba
24f31902bbfae4d2
eae418c82dedf0fe
1320dd1cdd1919fc
0a11ebcd12fbc812
0af60ff20d240926
dbf6f2dcfc1fd626
05ed480b08ec3acc
ebaaf3e226acfbf6
323520f2cf193117
ebddfb01f2f5e331
f90ffd37e60d13dc
08f9e2ef24d2ff0c
f7cefc2ffb2b0b23
cbf612f2e5fefa29
2228080bd21a1fff
0008ffca22e70913
240d1e11d1e6feca
ea014fd0f3daefd7
0beffad835f7033b
f20013ca10e3c8fa
0af50ef20e240a26
dbf7f1dcfe20d827
04ed480807ec38ca
e8abf2e323abfbf6
101c142ff8132fec
e0d408e220f5d920
202737d4e8e51914
bcf70117f0df1aec
18fb270811fc2ce8
f9c74cd02d05cf20
1bd70b38e70620ef
eeccf2f510dd0312
0d59df0fb01a1d0e
0b170ed4c1efc7e1
18e0040fd31bed0c
1cf00bcfe6f8fb03
38c41104042511f2
ec17e50c04efd01f
f9ee34140d1cf2eb
faecf7d108ba09f5
111b152ef9132eea
dfd507e11ff4db22
212635d2e7e61913
bcf90217efe019eb
20fa36e8b92ff6ee
f62018ebf4030220
0912fcfe06ed35e8
e8f707e5faf8b40b
2ef70e21f62b3512
01cd1029f4d9e022
d9040f1cf93bf821
ccf3f1e63324e301
10f0dc1ddf281510
f7d316b4f2be34ef
2701002b1f040411
e9f8c5f5f8060827
18131a1f09ea2f25
d0fbf6f8210d2915
06022ffd1c365fce
f6e90ad038d5e71b
20f935e6ba32f6ee
f72018eaf4040420
0a11fcfe06ed34e7
e8f806e5faf8b40d
3217113b101409ec
f5fcf3e207e5fa05
f9ee1516fb2a05f4
e8fd12191fd51a08
e63dcef9eff5330a
fddfebdde70be4f4
013e1c01d01e31ec
f40afbcd24ffcf11
050df2e610350b1d
c80d12fd1ce911f4
fa1f42222031f810
f84e05d501dde1ff
3e0b2a2c02ef05cb
abd9efe01ab80af6
45090b02fcdd55d7
263103f80b0adb31
3315133b101308ec
f5fcf2e206e5fa06
f8ee1516fc2b05f3
e8fe13191ed41b07
ef1cfb07fefc27ee
21f7d5db09cf08d5
3720e80201ec49fb
1d1aeebc1cda021c
1dee431bf21af9f5
c80be90d09ee150c
2dfc2114f71945ef
aa02ee03f2e2d030
01f922e822101ebe
f9dd1a0408d9ef05
08d9e42908f21926
a8c2f6c1f9de21e3
d522ce25f8150ef9
0be60d0a23ddd10b
01032f27dd1e0eda
b60e01f30f0603f6
f01dfb07fdfc26ec
20f5d3dc07cf07d4
381ee80300ec49f9
1e18ecbd1bd9031c
06ec1910110106f2
0705082ceff1cc07
63d81724f12608ff
e803dcf01d0d0912
2b11161626290de8
eaddfd2b33ded1ea
f031070e2f303132
f7e60cfe05ca0029
f328de1c152001e6
c3042bc11ffde527
f2f6f525162a44d5
fff3aee644f5fee3
440538100a1cfff2
ea1b10dc2a17f311
f508f9ebe4ec02f8
e4f7d7a6ffdef107
06ec190f110006f2
08050a2ceff2cc09
61d41823f32708ff
e804dcf21d0c0a12
04f80a03e4e3fbcd
f6f8f72c29d1e1f7
2f252437e30c1de4
df11eaf7d9e80b1e
ec1eeaf608341a0d
01efeff0f0e5fefb
0928f412083d14d4
f012eefa1ecff202
43f33d1802fc3eec
df0303c80d0211d8
00da475437141010
0c00fcc91ca8e116
eb39f8f8f1d11f18
c80212def917061a
381020fceb103015
cf1b28070dddf051
04f80a03e3e4f9ce
f6f9f92c27d0e0f8
30232635e40d1ce3
e012eaf8d8ea0c1e
faf205cad82b180d
fff10001e0c6bc19
eae6e00be81016eb
f115d9f70109f30b
2513055f040effe6
da0319b500f0ca02
30e6100e1b220dfe
1324ef1806c3d430
33122c30d2e60adf
bcf0ea250de21f29
0b031733f32f1b16
f3f904eced240124
2cf0270bff37f321
d7a6e4dce7dddc33
33281b0c0b0ff825
290110f52917eaf9
f9f203cada2c190c
fef10001dec7bd1c
e9e6e10de91116ea
f216d9f80109f40c
0ce7fe0fd0fd1808
f6ddf9c90be30dec
1501f54e294037c9
eb0ae10718e7fee7
2df6f1eef4120bdf
f7c3f1c5fdfa0a07
24dd240f06f1f01b
f2ff09f2f02fca1b
0af2370b28f133e4
f00db8e1f9fad0ed
1225dc27d9041b11
f4e3f82bd2c0d92e
2e03fd11f639e1c4
ee0cede2fabf1d1c
26cf1a0bda073ef7
f9cefe2820bf0513
0be7ff0fd0ff1907
f5ddf7c90ae20cec
1500f84f2b3f35c7
ec0be10817e6fde7
dd1031f82629dded
b218dcf828fc130a
13f0e71efbd501e5
d7f1f5cb17fae53c
fbd6130d022408d1
e1face10e4ddeee2
03461123e93eead4
f5eecc0944efa624
0a0dbe1cf21414e9
fbe9f0e538c6f0e6
4feffe00211501f6
e1122ae3d906f31f
120b2a01030d2020
0bf9e7e8f4dcdbe6
fae4f5151f182c18
bf00d7eaf9fae02a
de1131f62827dcee
b31bdcf928fa1309
12f0e81ffad500e5
d6f2f3cc16f9e83d
0a12f906e400decf
e30d2d080f01ea04
fe12e4101822f1d3
f4ce08dfe0ceac2a
1d06efd42603fcf0
fff293d51101e608
1f12204833fe1934
f0fd02fa2ce9e6fd
f1fd451ed93c08c0
bf13c40c19fa0414
2becf72a14171ae6
efd80ac413f4e4f9
f5e31720fb1c0ef1
cbedf2050ae5f0ed
29d6050ae142ee03
f329db1fd1face10
0b12f906e401dcd0
e30e2d070f00ea05
ff12e5111921efd3
f3cf07dfdfd0ae2d
1c0d0b18e21e19d4
fffd08f3dedb0af2
1a0815f1dc1524f0
a6f3f0f4febeccf1
f40b3b2df527dcc6
e90517df3317eb25
0a4b1d19f93806fb
d83aebec2fe1ec0c
18a4130def222205
edfc07f7ea04d61b
0c02ec14293543fc
1f19f0012eff13f7
ec271300212fd3fb
f5ebeff4e837f809
39f314333f0cf9df
c7f9d516ef0cd11c
1d0c0c18e31f18d3
fefd08f2dddc0af1
1b0815f0dd1624ee
a6f6eff4fcbeccf3
0621052641f8faf9
ddf2e0f00df5e221
0de2e646ec12f438
e8e706c6f1ceea0b
060f1e0ac93c1b07
0440d020e9f9ed07
62f30803f1313d01
fcd5edcde9f50742
17033df2102ce4e8
c905d4f624d10823
060a0fed04172dfd
c7f5e8fe41e3e933
15ee16f803e803f2
111c20c1f009db07
f9fc052206051e1d
f3000635d6ec074f
0820072641f6faf9
dcf3e0f10cf5e322
0ce1e947ec13f638
e8e804c6efceea0b
40f2fae8eb2d0fc2
1ae0dfdbd0da1501
2ad813ef30fb1c14
19112b03f9edf405
330bf927e2feea00
d8cbfa0620fdf1f4
0ad41af20711f8e0
11fecefb08c3c8f4
4206e731e834e7c5
ed0be7080ef2ca3f
0ff9020db70947e6
e3040e1d0fec0c11
fb081605220efdec
fc06c794df03d010
3012331219ff080d
ed0cc6d5dacbff0c
3ff0f9e8ed2e0dc2
19dfddddcfdc1501
28d713ef30f91d13
19102b02f8edf405
fbf2f8e5e4113406
0811e5f4d5032146
1e35b80cf60cf5fb
da270d04e004e401
13ee413f122006ec
df120af4cee5f3e6
181e1123d00c08d0
bf02e3b8e7d8e80b
1f23fce50c0314fc
14d8adfa23e1f9fc
152518faf84312e6
220005c82dbae62a
08defb020e122c07
c233bcebde090028
2fe514e9f20eded7
ec10d10000fcdaff
fbf3f7e6e5123404
0811e4f5d5052344
2034b80ef60df5fb
db290d04e005e402
390b3cfe14f10dfb
ca1decde1aecd92e
21f71311f31effe0
151c161009cbfb1d
2ac503ed122ae60a
dcf00d1dd2d1dc1b
18023107dae614ef
f3e3ecd90f02f512
fb3beb3cf2f3e8de
10f8d244e0ee2f10
f803254310192504
01ff17182bc0ed21
2aff1d4a231d03e6
0a35daf1b31df213
1d01160cd33c290b
c206f7e3f4e4c9fb
3a093cfc14f00dfb
cb1feadf19ecdb2f
21f51410f41efee0
161b170f07cbfc1d
4d2b1ee5211128f9
180af5f43303fe0e
1d1ae53c0548fcf7
01f7261215c0e417
2cce2d09eb1236d7
f405c4f20cf8dceb
121f1b2d16f5feed
a922efefe3ddfc09
23dd07024dd3282b
080edbf4fee1fe1e
2cdcfa17ff1105d5
d513cf001ed21919
201dffe2f5fed9e0
1a2c03e1c5b5fb2f
ef184109f9fffde0
14eef8e905fad90e
4f291de4221028f8
1809f4f43302ff0e
1e18e73d0748fbf7
01f7271113bfe518
edda18391b233439
f50fcd091f19ea24
1edf0a15f516df17
f5e5fff6cde71705
f6300e27e3182cf1
d6f0e603f5f3f913
44f9002dff1e19f2
f400e3ce3728ff19
3ce7effbf3111bd5
b702ebeae3f90254
11e034ea62270500
d807defd09d61b1c
e01605f1f6093deb
0dfb12140dadd1f0
fdfa17101f0ee7ed
dd25e312f5e50c4b
ebda1a381d223637
f510cd0b2018ec24
1dde0b15f516df18
f4e5fff6cce91704
3f241ffa20012fe9
e616fd00eeec0b15
234e2718fd2647e6
ef0cff2300e8defa
02fb2a11e224f8ec
cf0cebbe2bc31d19
04dd0145110d05ec
070ec7010a16f93b
e1e0ebf4fd231ded
c729f30624df0507
1e25f92b1d2c24d3
0107eed0d4cc14fd
00fbeb0524f4f11d
ba0efb18c5f2d30a
00ef6d13e305fad2
fc1ffb32f016160b
40221ff920002ee7
e717fd00eded0c14
264c2716ff2646e3
ef0d0023ffe8defb
2114ea2d3806c2da
07fcf60afad00905
16391904e60e130d
e51ee546ce14e240
0b1cedfb0e0e2ee0
fc0d0a1ffce01e24
1fbf072d1b22fdfa
d711feecf4c7f9f5
35fb3820eb25e1b7
e602e0150fdae912
18cf09fa2801150b
bf03ea05360e0be2
1a052227242602d9
230be0fdfb16f403
0aea4031f1291bf1
1209dccd06f29a2b
2113eb2e3804c1dd
07fcf60af9d00905
18381903e70f140d
e61fe847cf16e441
05071c160b040ec1
beeb1afb0fc9d5f8
09d105d3092300e2
d629fde3fa20101b
d8df0041f4f63711
d326c316ffe40dfb
0626f70dff193003
b80ad9cce6ed241b
1dff2513160ed9e9
ddf00ad70cd8ee15
f2145e1a15e324c1
cf05dad7e2e5f917
12e102040115dc09
20220908e7fef0f7
0bf713a1232808c5
f6ecdc1312baea19
05071d150b040bc0
bdee1afa0dc8d5f9
07d103d30a23ffe2
d72afce3fb20111a
0e08f0fcf51506dc
db2619ddf5bbe731
ea06320f011bebd4
e8fbce0104162861
1d113b07fa27f90e
de14caf2e0f51246
2df119fae0f303f3
fcfd0a0fb8f7d604
f4df30fc0a371d22
fef6050c45d5d201
fc2a4005fe1a01bb
d5401bdfe23903f6
21e429fb4818ff03
110d26f407f7cafa
30f41223121b1c09
d409e4f9e8de1809
0e08f0fdf51605dc
dc2718dcf2bce932
eb07320d021bead5
e8fcce0304162c5f
0a190de5041ad9d7
f1e1d641f40f01fc
15e13717f1edebec
f5160fd7f1dfd614
eeeaf9f6ef1209f5
c71cdc0cdefbefef
0bdb111216fe1bf0
bb2feeba04f6c04f
1ef8190f5e38fdf1
f5ede506ecdedc12
fffef9f529eb0cc8
37cceed7fed81604
40e02df8f5deddf5
f5230a0911c8e441
32e525f9e945e320
f4f6e6d101d6f00e
0b180ce5051ad8d8
efe1d842f40f01fc
14e03815f1eeeaed
f5170ed6f0e0d715
caf3feea1e0b05f5
ca25e110dcda0723
03454ff6eaeb07ec
030217f50ec1f0de
1e13f13a2f32f6c9
f5fd13ebd5be0518
23d0e6f31df216cd
b8f0daf91cda2d34
1402161c291a1525
0022e508e9e4e611
d7db380df33114e2
dec8e4e818dff63b
06c0ff02f9d4ffe8
c81ee402f005dbfe
1dd630f30ae6edf8
db1bcbfd0101f40b
caf5fdea1e0a05f5
cc27e211dbdb0823
05454ff3e9ec06ec
040216f40cc0efde
eeee5d210a31dfec
040001edfbc9270a
13e50d061107e0ce
0204d508c2c8ecfb
0a0906fd212402d4
fd14f2f2fff1f412
2400210ef40d3721
efece305dce9db17
03f5ddd5dff012c9
1300daca131b111e
16e1061122082806
1312901803c1ef09
45e2053420ef2cea
e8150f0e08f01f0e
7feef0ce140401ff
f310fff3fd01164c
eeee5e1d0c31deed
040000edf9ca2709
12e50e051106decf
0204d50ac0cbecfb
2cd3fbe91b38efe2
d613e5c5f31a0727
fcd63ef7110b00b7
fb120e1af225ee17
29280fe5311215e0
21f1c1f4fcfdef0f
f7f9f6ba060a04dc
071803070caef125
25225c24102df21d
0829fd00e1e52400
2be71c3505f0fdfe
e41314213601e6fe
24df03d00119f7e7
d413d6b310c7d71c
08f83c0b21fff6fa
f9ed0bcac4ebf30e
2ad1fae91d37eee2
d614e3c6f41a0927
fad63ef4120bfdb7
fc120f19f325ef18
fb0f06f92f45e2ca
1319d7e5d301e126
1a12183fe6eb17ef
1406e82710e2e923
48ec27eefff807f9
000eac30cdeb3304
01d3f80f0c25b42f
e207ee30e9e01019
32142c0a13101bee
0326b9f8faec0b13
21d20810fb1219ef
36c7efe0f7210d15
1df4f6f818172cc3
e82214e402d30e3b
2aeefd0120ff3618
c83401f40eecec1f
fb0f06f93243e1cc
1418d6e6d303e327
1b111a3ee5ec16ee
1505e9280fe1ea23
08d127f4200cf6cc
bc1a0bf9bc19f026
291bfc1b0d0227fe
e8120ff02e03f017
04ef110d4138e8be
e110e715f2e80900
1ce11716f3143e11
d6ebd11dedea0701
f0ac071b0906e4d8
f9faf32804f918e8
28d33a18cceebff3
eef3dfdcd1cf07f8
052d1309082212ec
1efcbf35f1d2ea27
e1b203dbf30b1bce
efe1f2dcc8f4ff25
06d127f2200bf4cd
bd1c0bf9bd1cf227
2a1afd1b0d0227fd
e8130eef2e01f118
f9fb322c0632edf0
16f0db13f5080f12
daf714e3f7e5fdec
ce221ef1e1d1e603
fee5f1f0f625ebe5
b01500cf2e17f308
fb1efd21380fef23
d3e6f807d7eafb49
15b5fedef13f09d5
fdf0ed22f2e921fb
08de01e3231724ed
daffc4e9fe02eddf
feb347f51b0e24e5
090df90de2d1f840
1fd72d3015cbf1cd
ccefbf08e0f01228
f9fc342a0832ecf0
15efdc15f5081011
daf813e2f6e5fcec
cf241defdfd2e603
140f40f4033da1b6
fbfdddfb02e70f2d
16df070eeacc0d02
c00cd7ead9090201
1701360a2904cc03
d8fd201a18e50af4
0cf421f54f194cc5
c7fa180dfbeb0132
fcc70b0220dee8e2
dafe051e09af1f1a
f0d92ada0afd22ff
1b1de8e4e5f0e80a
121122eb180335f2
0621fbe2dbebe61a
eebb28360b35fc04
fbfffb100e05f918
140e40f1053d9eba
fbfdddfc01e7112c
15de070ee8cd0d01
c00fd6ecda0a0201
