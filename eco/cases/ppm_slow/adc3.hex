e2f91a161628f3ee
fff7123ed51ccc36
f5eb1fee4c162c03
db29c32bfae82704
f3f8fbd51afbd5e3
2619daf2fb111df4
f7cb12fdfc041add
0a46d1f900f00903
ff1b2df30cc1f7eb
10250536eaf80c11
091601fefd24bbe3
ee3ed7ea12fa21f9
2dfbeec9f531f8f3
e60eec28efe22df4
e5f6f13558e10af2
ee37cc1c22f007fb
20cc04f522fb04e2
ed283c1ad73f3919
e4e921fd49e8e30b
1e03d31fd8e00f0f
01d61fd74bb805dd
f426ee06d6150720
fafceb0c033b08f9
e9dae7081c0325f3
ddbbedf70c17d31a
d71fec0d040bed13
f5df25f8351a04e4
2a0605ed14d3fe45
1c0a3cce173ef4e7
0d20ea0e1cf90df6
192c0f0430dce2d8
ed37cb1b22f108fb
21cc04f523fb04e2
ec273c1bd63e3919
e4e921fe49e9e30a
eb06fb2bc9ea2617
051f38e70522f1ba
24e4d143c9e228fc
25ce0be115cf31d7
ee27ea28fe011e02
ebd4de4412f1cce2
15170dcc0cf9f328
0df60eeb1408de11
2134f8f5de0f0a09
14e0f62fd700e304
ed0cfc33fb070724
1ce026ba3430e9fa
3225df11c923111e
07ef240c17e30216
ee2ee017c6f2df42
0c070cf4f117f430
eb05fa2bcae92517
042039e70422f2b9
24e5d042cae128fd
26cf0ce116cf31d8
f535e5fff533d21a
14ffe9f81f23e81b
09ffceeccee50129
28edf6cc2c081cdb
eb04d804da040a0c
f9dde10df02aefd2
cc4908e4fa034ced
0cc922e223e2d5ed
e8dad019f9fb072a
f3dd26ad221ec919
132bea2507f4db05
cee530062104ddcf
fbc7bff517ef102a
e2e0e1f81cdaedf0
132a022bc61c2814
01f5fd04050f1a15
f434e5fff433d219
14ffe9f81e24e71b
09ffceebcee50129
28eef7cc2c081ddb
0913c7fa1d11ba04
19fafeeef8d318d5
001e0f18c6fc1d3c
13e4450c11fefcf6
d60fde29daf52ff4
10ff0f1f4f32bed1
f425ff01f0041b19
f3b81fea130bd4c7
fbe0eef1cdeb0d11
d9ff0ce911071119
ef031017f2f4f80c
fbae3bb618f9d3f8
3a101a1923e71a06
39e3110917ddc2cb
fd05040bd5d6d500
e0ea10ee04e1fb28
0913c7f91d12ba03
19fbfeeef8d219d5
ff1e0f18c6fb1c3c
14e4440d11fefdf6
0becdb0c08fa116b
1e08db150ffeded5
142fc004ea031af9
fad0fbece3ef050a
1626effaf7eb1c0c
1dcc05e917deeff5
ce11ec0b9efb2f1a
fdfa0ce51bf40be8
1c41ff0ae90a3fe8
25f31dd91f1ef020
dce7fd09fbbc1aec
06fa0ee4f2e50ed0
0316f9dbf6eefe00
0f0f64d114cd1eeb
f518110ebbf7e330
b7c012ea1f2bebee
0cecdb0c08fa106b
1e08db140ffeded4
142fc003ea031af9
fad0fbece3ef050a
2df602f1e7131341
c7c43f2903e4d704
1c2ff7f6dee31404
35c20edeec0217d6
19050009f11903d7
1cf6e9d519ebfaef
de4af4d704e7f6fc
14e82fd13afdfaf4
f6f2d804eee16518
ffddf8ffeb291e1b
fa0cc103cef5031d
fdf91cc93bfd15c6
f705010ed0d51636
00fb20c311ede6f0
cc2ff434d8ea0f0d
fa26ef0df1daeaf7
2df702f1e7131241
c8c33f2a04e4d703
1b30f7f6dee21404
36c30edeec0217d6
d70f1ce8aae10522
26e413ebfa3514c5
1e0fff19ef0ff532
31f009f035f3effa
1f3ae23de4f20b02
f9daf9d40a03f9de
050be52900f01beb
07b55f090a3bca0a
2a3506f106ff1402
1ef52eef2ff606fb
0800fa25e82f2c48
e7070fda49fdfbc5
da130fc8020103e1
0402f9160e06fb18
18fce8e3e22f0125
0efb3ac9d102d804
d60e1ce9abe00422
26e414ebf93515c6
1e10fe19ef0ff532
31f10af035f4effa
f32a10efedcdfc14
24ee12f74aeceb12
2b2cf2fdefe31512
13183def031940fb
0bf8fc1af7ed0941
fdc3d603020ec6ce
03231ffbc3f902f3
123af8f50115d1bd
f11610ecd328ff02
0df745d91bfd08fa
ed10ec10f11cfef2
08e42d0d2802cdf2
fc1de64d19e61cda
e6d809e1ffe1fcf9
2847ca30e91d3a18
22fb4010150815b2
f32910efeeccfc14
24ef12f74bedeb11
2a2df2fdf0e31512
12183df0021940fc
060803db003e0e2d
1a0a3505fa0ff401
fb00c9fcfd16ef59
f5eb0fdc2602fdc7
df5ff11301e4ea11
28a3f61006fced0c
35fb042ab4e9eb14
41370af9fb45a625
0b28ef44e5e9e524
f8e904e1fc0df813
f21de2e5d8191de7
13ef21f71f07e2ce
1203fc0401001017
ecc116f74713ff08
0a07f422d3132802
f5ff14e80af4ecdc
060803db003e0e2d
190a3506fa0ff401
fb00cafbfd16ed59
f6ea10dc2602fec7
230132bbf5d53b14
0cda0cf128e8dd06
ea1bf5eddb052025
12d505e3163b0300
0f3bf814d8f1f729
02c83400f8fbf9dc
b714e7e5e50c061d
d20518de08ba18c4
0715d12b1c0c21f2
0cd405c50212c6e2
2006e02bbcf3d6cf
2dcf0de512040e20
f622ebef0b0b1639
fc2807e92e08d0d6
f6f2f1e0edf8f919
f70a2ec0261d0804
230233bbf5d53b14
0cda0cf128e9dc05
e91af5eddb041f25
13d505e3153c0300
de2cdc15db1b1017
0b060bf53af757d4
2720bb19dbc22a3d
3be415e4fa18d90a
fe2fea01ef3cfa15
0ac4f2fefc0df1e8
0e2d0b01da291018
f20e4303133c0dfc
16e5ed14e5fe0ac4
db1105d2eafed503
041e0e0beefb070c
0f0be5e5e1f9bfce
0311f0e8d4f82908
34ec2aee36ebe3df
fa40fe33d6e9de3a
03ef1e2c021dfa0e
dd2bdc15db1a1017
0b060cf63af857d5
2621bb18dcc1293e
3be516e4f918d909
ba11e709e200f903
3123260d441310f0
1836fbe4fbdc2521
c4f12209190f13d6
05eab427e9f2052f
ffdd54f4f3031819
071e2b20e8202240
f4d520e6f0fdd315
f5120f100703da28
100ff5c2130bf5ef
f4e513fa0a081df4
27c422231ee8fddd
f92d0814e2e839fc
c4ff1ec95ceae8e3
f95504f8f4e2000f
17e613ef1402d002
ba10e709e200f903
3124260e441410f0
1836fbe4fcdc2521
c4f0220a180f14d7
1a08d929cef83418
0ee5f1f44524070b
e502e6df200a1526
effee4de31d1f0e1
ff18fdebf8ae12f3
06aa19021f2114f8
111ce70af70029f9
13ee14db2ff21ada
e104da0af5440119
02d923e525ecf5d9
ef13ec380befda27
06fd36e10ec2f201
d9ebf5ea0605facb
e3e331142119e20a
e40c192bd9bf074c
dccf020fed18b7c7
1a09d928cef83318
0fe6f1f34425070b
e502e7df200b1426
effee4de32d2f0e1
07f619fcce0a3633
03f42613f609f5f0
10feee3002120c0b
0bb9e71d28f71ddc
fb15cc0302fe1d0d
1ab10a0618c108db
28d00b20fcf2f8f8
20f12a19fb0bfde7
103d0016d9130f16
f0e9f7da1142e2e5
d520214201d721e4
19310802100ef211
f547c632f3d1ff34
03d14b04532415cc
f910c0fbf0010bef
fd0c13ef2fced8f9
08f61afcce093534
03f42514f608f6f0
10feed3002120b0b
0cb9e71c28f71ddc
ffdf18fdfbeafdf8
04a231fd3f15d813
d5ff0feaf9d71214
27d806282512e7e8
0c4a05eced130530
03e810daf8f5d1ee
1716d323f0e0f0de
02083fdc191a13cd
0414d4f80b3ce72b
18e10a101e241af6
1cffff2d043d5115
3a0b03e90dfc0bdb
ef0ef037d2fc1814
f9cb24d723df0416
2f03ba0be0161120
00fae1fd1650e5d9
00df18fdfbeafdf8
06a231fd3f16d813
d5fe10eaf9d71215
27d905292512e7e8
2d4c0afaec0a0206
ccebf3f103de15d1
ee48b92a030cf3eb
351604fd24f605dc
edd5d421bfd81253
19f6ffaef2eb16fe
f232f0f0e3fdfc2c
04ebfff0f810bfe6
f3f3f007c3de30f8
f7e53bcd231bc9f5
de3be0fde9f5de3f
e0f30beed60ff600
f2f6d7f1b5e91d16
fbf8121408e71316
f8051bfd04f34101
0ecc16182903fb06
2b4d0afaec0a0206
cceaf3f003de16d1
ed48b929030cf4ea
351704fd25f605dc
1f1bf062c71c2d0c
16060fff27f2eb0f
db09ed1bede2fd33
241b300af026e5df
2225ef1e13c0d63a
fd12db02f2e0fce1
0e0de3c9c6ee09de
00002ff322e907e5
b103fe22091d1b2b
fddc042829f925de
1032e906e21c080a
09d30bca1e25def3
eb1fe3ef15db1713
dbed031823e3d9ff
ee55e726e1d30536
f8ea23e71ffde735
1f1bef62c71b2d0c
16060fff28f3ea0f
db08ed1aede2fd33
241c300bf026e6df
ed27e206e4084b16
fb1813f05219e5eb
fbbffd0fe300081a
12da17e6fc2afa22
03500522efeb3348
f0010f0323cf19f2
2313cf14e809c4f2
15142ad112dc1cbc
22f5e0f2f1ed2be6
03ea19fd1a2419ca
d925e9eb030c17e3
0adde82024fdfcd3
de50ea341b070c3f
12d128f12735dfdf
e1380a0604e523e9
e505fffb0feb0307
ec26e205e4084a17
fa1714f0511be5ea
fcbffd0fe300081b
13db17e6fb2af922
ef3bba0b0409e13f
f5f44afb0c17df06
c964d607fd0a09e8
e2160ddc30e1ddfb
0e18d705c1fe1029
f60640fb08020501
edf4fdede702fc36
f3e100d80e05bdf2
fd132c170304ebe0
0d180000f9ed090a
b924220fbbd30e09
fce016090423d8e2
3d08e7daedf90d0a
d7bdf9e5280d019c
cfece90d0cea080d
26ebfbca2e01f7eb
ee3aba0a0409e03e
f5f44afc0c17df06
c863d606fd0a09e8
e2150edc30e2ddfa
e143040bfcf1e913
0de82232f009dbe2
f1f7de350105f753
edf9f600f4f8f2f7
ff22f023d9180bdc
01fa0600eedf0fff
4e5b0dfef8e62a13
f91d12d90a0706e3
f41abeeecc020206
36dc17fa0321e9fc
efd0192cae0b3518
29f823e6042a02e3
d520fb03e5db2138
2fe029e663f70cf5
2717d408b906fd15
cfe8130be30ee614
e043040bfcf1e913
0de82133ef09dbe1
f1f7dd340105f652
edf9f600f4f7f2f7
d33ff31dce040f54
f0f5f9ed2d130808
1403fafff5ea0afb
f6ce2ffffb1bfaf2
1611d9ec160de2e5
eff6e5200bbcf1e9
01360a04cae1e858
fad223e118d9fbfb
df2cb334eb00341a
f8e61c0e0bf5dadd
fdf2e925f2fe0c27
31ff1de937fd0233
f3f601dafa0ec935
29ee07e00142dcd9
0710050de2f74025
070a24de113ddc3f
d23ef21cce030e54
f0f5faed2c140809
1404fafff5ea0afb
f7ce2ffffb1bfaf2
551dcfe616b4f80c
2adb2a231bd2fbef
08fb09f2d4dd0cfc
17f715d714fde50b
fdff0a3afdf9f11e
f5d824b620e7f4cf
0127eb21ff20ec14
d2f83604e9fcecf2
00e8e419ecddf50b
29dd05093a0eebd7
f528dc21e5fc5de6
f2fbfec7f5eae4ee
e711e61ac401ff3b
09d51a2df62bfadb
ce2e1cf6d9d407ef
32fcfb2538dc0ad6
541ecfe517b4f80c
2adb2a241cd2fbef
08fb09f2d4dd0cfc
17f716d714fee50b
1646e60e07e50504
10f7010728f8f00b
db15edf4daf8162a
15020e011f182bee
1216eb19e5ec41e9
26e80d241efae4fa
36414917ef0a022a
e00525dd39aff1e4
d8fae749fbe33708
140133f5fcd1e8df
d82efcfbf200e13c
16cb2c0ed941e8d0
110be935f8e3ec0a
f4e002fbeb0b11f7
27ded703daf2f3f9
33ee2d065811e0e6
1546e60e07e50504
10f7010728f8f00a
da14edf4daf7162a
15020e011f182bef
1010e016ee15f5ec
2c010bdbf202f002
f2051f170feeece5
f3ed3ac618f5dbfb
ffeaea14ea1a1442
fdd20ff81bf5deba
eafcef28ec2403d8
f1dcecfcf714cec3
1c26f91bcd0b0e34
0efa070e4033e907
bb1adbfcf2b6e600
1d02f70731f7dd2a
2042b7f0d9e5c914
f7cc10eff5e4c7c4
e42213e2eae70533
f5f74e19141e14d3
1010e016ee14f5eb
2c020cdbf202f002
f2041f180feeece5
f4ed3bc718f5dbfa
ffecf2e817e20ef7
3f03ee08061d1ae0
f710d904fe0f0807
c51f1af427dbf0cd
d01bcd14e1c6011d
d811fe09002ccc24
eafafe39dcc9f001
0fce12030f0eefe9
dbdf10fd00fae52c
cbe711db240af8fa
e624f4feca543407
169a17f519f4d9f1
f8189e0a03f0282c
fbc618ed38f918e7
f7320324f100d62a
fbd50bfd1ff6d2f2
00ecf2e817e20ef7
3f04ee08061d1ae0
f710d903fe0f0807
c41e1af528dcf1cd
1228f6f0d2e5f51b
f1df33e8d6e0cde6
d1e61a0ce5e2b215
33f213f30617ef07
e5110d0afae300f4
f30aee1807fd16e3
0006e8e803db1df3
f2e22911cbf2e704
dc33b738d014fc4c
350317ed49ebe2b2
1238f327c90022dc
effb13dc182f15d7
1824df21e0250a23
f4e8f61733f4e5eb
d60bee11d2c63cfb
e6dc29fefdf4f8ed
1228f6f0d2e5f51b
f2de33e9d6dfcee5
d1e51a0ce5e1b214
33f313f30517ef07
03210018da3f3424
13e9f5090542ce07
e21a0a0bbaea3702
f2f91208f5f01ffe
f3fad40b10b0361b
f50418213a09e4b5
e418d8dfbe151532
cdfd011e23d104f7
e6340438e6f2f7f3
0df116e1f7ee06e1
eb10c3e1ebb4fb01
1dce0de0e31004d4
ee1ee5211612db09
e2b409dc3fffe6f0
d9f5cb1d06f7f607
e50e0be01cf917f8
02210018d93e3425
13e9f4080542ce06
e11a0a0bbae93703
f2f91208f6f01ffe
f8fac8e1be08f022
2ed9371114031338
1f36d8fb02c82907
48d53cf82c101abe
1bfde02ef824e8f2
ec0c16f6071402c0
fd29f71ee0de1902
03c3f80e1c15ecba
db18170206081c1a
11f014f1fb26fed9
fefb07eaacf10aff
2eeaefc6e1c1fb00
d715de1d08083dfb
f106f6d50037fbce
25fbdaf2de0a1a05
d6defdf02fe9f1f2
f8fac8e0be07f022
2fda371214041238
1e37d8fa03c82908
49d63cf82c111bbf
f5fc1827ebfe170c
22291904ee2ff2e8
c407e6f8ef040cfc
9e0a13d92725f800
0cebea32d7dfde0e
dab61009120a0d1f
d316eb00f3e5de41
32e730f61517eff7
df0b0f23e7222833
d4c50ff61ff101eb
ed33e4eaffffead3
07d82ef808d2ecc7
f729d601d8eef724
04060dbf0e04f0f6
f537fbcef0c5252c
11f10c0e1fc7b4d9
f5fc1727ebfe160c
22291904ed2ff3e8
c406e6f8ef040cfc
9e0813da2626f800
f62beaf7eb3ae823
0a03fadb0b09f6e9
0e21c40cb4e7f91f
d8dd02e92517f313
e93607e90b220415
08b21fe234dde8dc
e5f7240d0bc2f71e
0b0cf8e11804daf3
bc16c11cf8c5383c
d8c209f10bf0d7e4
1d21f707d2ef14f7
fc0f62062114d6f3
ced5f2fefcc8f5fa
04dc053b39f701fa
0008e926ff04c61e
180417f5d5f6f8f7
f62beaf7ea3ae823
0a04fadb0b09f6e9
0d21c40bb5e6f81f
d9dc02e92418f213
0859eb2fcafcf216
3ceefdceffffe6d1
d00cf7e6e013e228
08ea00eefb19161b
d8f6e0fcea2adc18
03ca16fb1b1bd007
fc1feafd00f9143b
1bef1c16e3f1b4f5
eefdf621e7ed1414
f2fb2bfa28ef20e0
2711110bebdc0222
ede9fd06f2f5c5e2
f9e3d0e5a8d803c2
f6b2203a2c12e1ea
28eeea2003e30438
1bf623a80e0b0bff
0759ea2fcafbf216
3ceffdceffffe7d1
d00cf7e6e013e228
08ea00eefa19161b
2029ec19fad50b12
14e01cf64723e0f2
0118bc10f219ea15
d8f60617f8f0ccc8
171e3602cefce910
1fa539ef22ecff14
06fbe0e1cbe6160a
23f936f2270124ce
f5d0f928b4df0ffe
1902def625e90be6
001b05ffe2de290f
f60919ebe7eed0e9
d71bdf0a66cfeffe
fbef271611ecf306
ed2fea36e2f2170d
33e505fdf8fb06b8
202aec19fbd50a12
15e01cf74724e0f2
0018bc0ff219e915
d8f60618f8f0cdc8
fafee827e50e131c
d6e30407fddf12e3
c63be316f2c6f612
ffdbf80aec4ed6b1
f6041df6f4401814
2fe51603f2d7d5da
0b19f021fee90ef3
fdbc2d074d1909df
ec2af60de4fdf7da
fdff02d24dfff3b3
ed1bfd3ae9b7480f
130122e3f9fa1512
fdeccaf6cbfb4100
f7d21b100bff1cf4
1ee5e2e7f3e9e110
2500290d14f41af8
fafee827e50e131d
d6e30407fede12e3
c63ae215f3c6f611
ffdbf70aeb4dd7b0
0927f708cf111408
15e326d8ededed07
0c1ef1f2e10c1e3d
f6ed360c142b1efd
2216cd2bfcedf9f1
1f8018f619070bd3
e21eef14fd1f0c01
e6e728f0fcf0fdf7
f2d2ef0df701250e
fc1507db0806d5e9
d12df2f6d9db27f4
22d4c3f91a0affa9
1bd904f3d7eaf107
5df41f0e262c2aea
072ac3eae3e320fb
eb37f7e20b00fbc0
0927f708cf101408
16e327d9eeeded06
0c1ef1f2e00c1d3e
f6ed360d142b1efd
0a130936f8eb0114
f50123000f37e517
f940f8d6fb0013fd
ed1628eafabbf10b
e440e8e5cfe7004e
efb647d908fa13e0
ef06d50903121402
341c40203e0e1114
f11cf506e2f80624
0cf016fb140b0ee9
d4270427dccefee7
c5f60203fefd0bd5
fc31d51ad8001b64
2622d3231ef2c8b7
e2f9e935fbe709fc
f6ddeaea0f14f10e
09140836f8eb0114
f50023010e38e417
f840f8d6fb0013fd
ed1528eafbbbf10b
101df4f32cf13203
051815f21f34d0c2
2c3ad30adc20d610
f7dde53908e6fbe9
2c51f5f9bbfc0b14
1d2511f90ef80bd3
0b1003fccfeeea21
2f0c2d1fe31e000e
f9421124fef30047
0ec709fb1ceff3fb
e6fbb610131a1608
09dd35dc062ecbf2
e80ec90ed6cff50b
111ff7e01fe30b0a
e5e9eb29acff0e12
2acd01e00221f3ff
0f1df4f32cf23204
051815f21e35d1c1
2b3bd309dc1fd510
f7dde43808e6fbe9
fcf01423c9d21026
0fff01031dc6d3d6
d02acced04fc21fa
213610ffff27e12e
e90ff908d3c0c520
fce512fc0aebf20a
e305e712bee2f30f
eefecc0d361d03d0
ee17d4190cf3052d
f10cf5b42adffecb
102f96070be9f817
12c7261c18f115eb
f02a0c05e5090214
ead20102ea02e81a
001ffeff0ff12602
01c85ef019feeac5
fcf01323cad21026
0fff00031ec6d3d5
cf29cced04fc21fa
203710fffe27e02e
12f7c6e2dbf80903
06b52e1bf2f3d3f3
09f2d9f9cf161c13
f1c5dfe1160804ec
e21ceeeee232d725
cdd610c3e8350afe
f50dc708dadffb26
05cf250ff002e3c0
b3eff83dfd0e2d12
22dd31d92dda0806
181c2001caf91643
fc1df4dc050622f2
ae0cd006f7e802f6
1300f6fb2816e122
f91e09f215cd1021
ebf91f073432fee1
13f8c6e1dcf80903
07b52d1cf2f3d4f3
09f2d9f8cf151c14
f2c5e0e0160905ec
f1edbf0aef2d2d42
0fc3eaeb0d04f9ff
09f40315d9d0f1f9
c0d51e243325dff5
02ecfdee2708fb2f
f72a272825f5feef
d614050bede020f8
00e435ef2d19f118
f5f1e33d36010813
08e705e43c25bcd9
ff37f6fabe2f0715
1fcfe3dd211114d4
ce30c311e7f1dc2d
f7d30e00fbf714f1
d74ae822f7e2fe27
0d20241ff908f90e
f2edbe09ef2d2c43
10c3eaea0d04f9ff
09f40315dad0f1f9
c0d41d243326dff5
ad10f305d4d00704
241f36f82212f3ec
184bd4ec2007e524
14d8efe3cb08f6fb
f824e30dcef710f2
bff2fb002e12fdf3
0717ecd79c103408
f6030befec19d6ea
26f5f514ceefdb07
eedb02ebde00fbc4
fd21e60d22031e3a
1cfdfbe02205fb0d
d213ac17d9d61f3a
3af120d835f6100a
e51f18cbf8edf109
f6f426f315d9fdd0
ad0ff305d4d00704
242036f92212f3eb
174bd4ec2007e523
14d9efe2ca08f6fb
13dfd90cf6e6211c
22c016d4f006daa8
e13afcf8eaf81df4
3fcd11081424160a
030cb8eb0205312d
db0e15063ff219fd
e704dd15cce602c0
240af6ed1a2701eb
fcfde30af5e40345
0507fdcef81fe410
33092601fcfbc009
0b04060604ec04ee
ea37f00ac2003af8
1fcf4cfaf7fb2bb6
0114e9f6d2202302
efca01fa1606fcbf
13e0d90cf7e6201c
23c017d4f006dba7
e03afcf7eaf81df4
40ce11081324160a
060ae3f3d3020d13
cbe5f606f21df7ed
1d41fbf0f60f1b24
f42133fb0f060fa1
f312ca3a13d9f814
2cb6f922440327fe
031c0b2c21dd08fa
421c20e60dea02a1
f018e743fa031c0c
28f60eed0e000dd0
e716eed9f81d340d
c8ea17002136df1c
f52fca07afe20cfa
13f226191e12ede7
f1f02111e21f0cee
30eb1ff8121c130d
050ae4f2d3010d13
cbe5f606f21df8ed
1c42fbf0f60e1b24
f32133fc0f0710a1
d341d2fe0ebb2309
f8d21c02f2e6d6dd
1015c335c7dd1f13
1ef8f1d10a15dacb
3915dbe6bef1ec34
1bd6191324101603
f00212c3f407f132
ec13242af20efafb
111d112da22d391f
22f41bf0f00efffc
dbfdf149dfeccd0f
041c06e803fa16c5
f149050b061c1d14
27e82005eb19f631
ee03e411dfe9040c
fbf81e0d2d0306ff
d240d2fe0fbb230a
f9d21c02f2e5d6dc
0f15c234c7dd1e13
1ef9f1d10a15dbcb
3010f71c0e1e10da
34cf13f41200f8dc
ff18f90cee21d8fc
b9f04fe3eb06fed3
c61abe16e6fb0b49
1ac7e5e3e804f9e2
bb3cc4e0d2020c3f
0ee510022611cdfc
31e80afecfec1206
f5e8090306150412
e6e609eae2f01327
04d22614ecf4d1f5
091afb12bfedfdfe
37f42216192110f2
cac6d81ce0e00f11
e3e5edda1c2f1dd9
3011f71c0d1e10da
35d013f41200f8db
fe18f80cee20d8fb
baef50e4eb06ffd3
072b2f09d6cb2222
030808f510fbfa00
bd2fe513d9dbe336
f2fefc13ec21eee5
e646cee7bfe9150f
38fe2f0609c8f9dc
15fcc915061ee82e
2fde3204d4fff503
da03de00fff24324
ebff1c293609181e
2ceae80cd4dd2411
19c30d032017dde2
013b292af012df00
feec02dae10d18be
0e0fd01cb61bf907
071719e40c2df213
072b2f09d7cb2122
030808f510fbfa00
bc2ee513dadbe336
f2fefc13eb20eee5
d81bf20115eff6e3
18dd05122605f9ce
ee4fd512f2e0ee27
2e080111fa2415d4
c7f801ef17fa2820
eecf1edfebfdfcef
c9f1bd0cd73c1815
d50cf0c0fcfae1aa
0e1b0501bec324e5
e5de231e150ffa12
e513aceadffe1008
1bdbd00b38230cf4
3b1de91ec903f205
f3db21ff1504eaca
ff04053cdbf7f9f4
1a1d3bfef9fdfddc
d81af20015eff6e3
18de04122606f9ce
ed4fd411f3dfee27
2e090111fa2415d5
ef1d1426cc02261b
f3cb03d93606fbf0
10f948f3ebe5fff9
fdf238db35e3e504
f41cf006fec5fe11
13e627ee5a4612d0
1421e3e5e6f5c515
49d40eedeef5e7e4
e701f21ad5f9ea1d
e705110fe72be403
0227e9ed021b1211
f6d80deff8c30fd1
e8fee8ecdb1342f9
58e53400e513cde0
1a02c9e9e9f5f710
071637eaea2f1bd7
ee1d1327cc02261b
f4cb03da3606fbef
10f948f4ece5fff9
fdf238dc36e3e504
1648d7fa0fe3fef5
f5d01114e40e1408
0605e41aa9e8e626
02d70afced01041f
cde40fe0c5e6ce0d
18d01e0feae9d715
0318d625004013dd
07131d320508dba3
0ff112010fea1e2c
26d415f52f0504e1
f2fbc10cc9c50729
2aec1dcd052de5dd
ec0cf0130aedf113
09da01e430fcf0ef
fb1303f1bc08ec4d
fe061ccc2103bfef
1548d8f90fe3fff5
f6d01114e40e1408
0605e41aa9e7e526
02d70afded01031f
ff160cdeb6f81a04
2baa40f728062f21
2812eb0ce0230c18
f5c036fcf722dedf
d40cd3e8d7cfe932
15aff709191d0be8
f724f52f211c354c
2a0b1cfef10be81f
131c0b27f11523f4
f00c012417f6e0c6
fd0af127caebf820
180415f8261719fb
f7e0b8f323ffec05
28fdd3f3191511e6
14e5031f0cf0fd1c
19e744f4231edae0
ff160cdeb6f71a04
2cab40f827062e22
2713eb0bdf220b18
f6c036fcf622dfde
131db80ccbf81847
0a083de00bee24fe
1f28eefb061ef721
12b80ef341efc9e1
fe25e9ebf601fc1f
281f1a30fa37080d
1004fb2cd4db1f4f
21e5e0f80b1fda14
e4120b0b00f8f3d4
f53206d00fdddf06
cc0ce30511f61c16
f806eddf0a1c0eb1
d871caf708d2fa21
f7f615f81f0cfbf7
0301ddeaaff9e00d
1fe6120b0211f901
131db80bcbf81747
09093de10bee24fe
1e29eefa061ef621
13b80ef341f0cae0
03120a0a06e14227
f1f50be7340b2df6
0410f10ff919120a
e309f905160aefeb
11ebff0017ea133f
eef407ed21fdec03
f5079e29ce24ffec
f3e01114370c08f4
d80ec6e7f9062251
4908fddf1e10f505
fa0c0d1ee6dbd128
0bf11eebfe45bdca
f813f1dcaa0aeb1a
08c40d2bfb33fe1e
c321cf130cfedb2a
2aaf2af6e6eafe13
03120a0a06e14128
f1f50be8330c2df7
0410f10ff919120a
e208f905160befea
f937e4ffdde30d12
f323f3162a2bfffd
f422c7f9f9d30cf6
d3b10dfe1a0509e7
f135d921e72ef7fc
13ed1dfae0f6c9e5
21e3c5e311dedbff
2ee202f4f42e0ce1
f938b60ed3021f4c
2c42ef092a03000a
fe0213ffcb2c1a1d
16f3f1e14313e8cc
f310f2fa20fc0832
12fcfbb9fb1b11eb
ce0be218e9f61a41
fdcd2d1b1a011531
f937e4fedde30d12
f323f315292cfffd
f422c7f9fad30cf6
d4b10dfe1a0609e7
151ad9470308e6f7
2cc719bd01f119e4
de15f8cd18e418d0
021a1b363ef703a0
e214f4f5f4e4021d
330f09ee0a19d3eb
cd0ac909f0f2fe3f
04f42eda0efc192f
f003f01fe7bdff4a
12e236f106f6e9f3
f91808fd0cf70015
f2fdf7fb3f0fbde8
10f6fc21cdec15f7
e3ebfe082ed62005
0e3de1d4fdc31e20
02ca101d15f20bd6
141ad8460308e6f6
2cc81abd01f119e4
dd14f8cd19e419d0
021a1a363ff804a0
de300cc20af52378
250e13182226d0f7
c82df300fc11001c
f9f41cdd21deeedb
11f2f837f3f03bf6
f4fb11e336311927
f1070021fd21071b
07c5f8080e0d08fa
bb13a929f9f5e50f
f410472e2b3203e5
0d0cf8eeebffcd01
1ae6e6eb2820fcb2
171ba8faf9fbe70f
f3ea1bf7ef02eed3
e30cee15ec05fff2
f9d7f1f8161bd916
dd2f0dc20af52178
250f13182226d0f7
c82cf3fffc11ff1c
f9f41cde21dfeedb
0a2434ebedde2f26
31ce0a3a2dff3db5
d4101d09ed12261a
051451e5ec0bf2ea
e51c0207dddc122f
ec1648cf5fe6e7ff
f31bdc0cd9dc0021
0ab511e41a2ce50d
16eaf12d0d1de52c
130e150921f9f508
d40cebd7db06141f
04d22acb050e12ec
fe26c60def0fe52a
f9f20c22f111003f
150ff6ee11d7fa0a
22f60deaf224e8ed
0a2434ebeddd2e27
32cf093b2d003eb6
d40f1d09ec11261a
051452e6eb0bf3ea
da3ef30fd0e2eb3c
27082ce1160ebbbc
f63fbf08ef001b09
06e50714e7ee0902
2900db350beaf302
ec010e280ee302d6
fbe9ec2ee51ad413
fbefe6fa252ec9f6
fc06ce07a7e3e1e0
2dfaf7ec13223df1
0600fdf2010c2fe4
e7cd15e718010ed4
d53dcef407ea2f04
17020516170ed39f
d6e1e2e30ae70a13
0fc501f815131703
d93ef30fd0e1ea3b
27092ce2160fbcbb
f63ebf07efff1a09
06e50714e7ee0902
bb1fe8edece5f51a
f316131d16d832ef
ff0ae7fac8090afb
17cc00f10df2d2d5
0b23c1dc1efb44ff
0c1a1cc0fce3cbcf
d52aebf807c4fa16
ff160b031d10f6c6
de040223f7ed0c31
e6e835fa3437e4ed
ff182f28d4e1cad2
10d463df25f145e9
f913e4e905d31337
f60700f603160808
1329f3f9f90c2800
31dcf7fa270c08e8
ba1ee8edece4f51a
f215131e17d932f0
fe0ae7f9c8080afb
18cc00f10df2d3d4
d90ce97a10dfdc07
450f2d15143f1bda
fe0df31ad21d1a26
21d8fa05fbe81900
0831e1f8d5e6e804
14ee0b0a091320fe
ed32fee4161a1102
e8150106f53e04d4
fefe1cfdf3fe31f5
0713fe14f52ad1f3
ea1eb6facbf8062d
d0d527c532f305eb
c71bc31ef7ef3132
faf1153311eaf5c5
071adcf2ca06f5dd
fdec04f32318ded0
d90ce77a10e0dc07
45102d1613401cda
fe0df319d21c1a26
22d9fa05fbe81901
c717e525f2f9f2eb
010602cc02020a05
1b1afb2b2eeff224
08f631e930fcf5e3
131cdf0fa915110a
29f214f90f4b1210
d3540dffe1d94e25
00fb21fc3ace0602
0244e2f50b030431
def1073f010001f0
ccd4e6e9efc4de5c
210310151fe93e09
1514ff0600eb1e05
00eb2b071a14f0bd
da0e090903dd21fa
06f736fe0d05d3d4
c616e425f2f9f2eb
010603cc02020a05
1b1afa2b2feff124
08f732ea30fcf6e3
fb0dc3f607e306d9
24d11ce81426cffe
dc28fae0e1d21602
200606e1081d30fa
000bf71405f0282b
e6b935fa1be80fe0
ff1f23f2f404fd45
f9c008fd1733f8d8
1b0500361bdc39fa
e6f114f24cf6f5a8
b5ebbaf5fbfaeb0c
361b150607f817ed
e744f4e2e5e6f10b
da400df82e0129ec
e5fec60ad52a2efd
0ddcfcfafff904e0
fb0dc4f508e407d9
25d11ce81426cffd
dc27fae0e2d11603
200607e1081e30fb
e9f5befefec81b2e
e6d002c23fee00f1
ffffb30fe712e225
13eef8f315fe140e
d027fd4af8fb0a0c
d81e2d171bffefc5
ff1dc8d40afd07fa
0a0d000a112ac8d4
04f20537ec0116d6
05022de82f4021f5
ce28e2fcef0e032b
f7de0020ea35e81f
ff3ae3041ad80f1c
32e5d02405080000
e43ff2dfd614f533
1b0615f92bf213b6
e9f5befdfec81a2e
e7d003c23fee00f1
ffffb20ee612e225
13eff8f315ff140e
fe0be6fbfae0f312
29035be01632e8e7
e00cf7ebeb18f8ee
ffe244472713f300
edf5fb02d725120c
15df08db210de99f
ee10addd000407f0
05f6242cec14fefe
ed2dfafe00e5d716
0500220306053807
ec3bfc56c2d61d3a
fcd5e406080bece3
e9f81b2903240f0b
0b3406f20714b4d4
004d0416cce0cf26
e7ee0eed030ff9f5
fd0be6fbfae0f312
29035be11533e9e7
e00cf7ebeb17f9ee
00e243482714f300
ea31ee0599f41916
1de434d0140bdfcc
efdee92b0de40926
12eb2702f3efe7d3
b92923cf08f2ae35
f8f123f7df1ae6e3
f60bcf14d1f4fd48
eff0f222fc15e4dd
0d15fd14dcf5cd09
fce5f0cc39fe00e3
fc09e0b808e335e8
1af919cefd19dd2a
f408f40be20a0930
f3e927f6f5ee091f
e0f9e8eaf2da110c
02d52b1a41083210
ea31ee0599f21916
1ee434d0130be0cb
efdee82b0de40826
12eb2702f3efe7d3
042401f10bec4245
1dff17f8143021a7
f400f71ac7eadc00
2b03ffde1128fa0b
e932ca1b0f122d1c
fcba17292f00fa06
ef21e80cffe1dde4
e7e62e2e1a29f1f4
0300f6fccf07e7eb
f3e40b23e4eadef9
e604092301ef0d1e
5f1d17fe28cf300a
f52dd51919e91f2c
0cdf11124b210ec3
26dfbe2be1f72417
0cf4f6f9f90201d6
042401f10ced4146
1dff17f8133122a7
f400f61ac7e9ddff
2b0300de1028fa0b
0e00c0f8120fd9f7
000117033debec0b
d304ea20021ce4de
12da45050039f900
e63fffe9fb04f63d
041efc16e20ed0e9
060ee916bcf1ca26
ffe0241d0a12fbeb
d40cf63913063030
2af00dc538e3cafe
e7d9fdd802c4f642
110a16fc1b03c1eb
f238000ed2d13a20
e6cb0b0b31fc2101
e72de519f9e3db22
e9eb0c0e123722d9
0e00c0f7120fd9f6
000117033decec0b
d303ea20021ce5de
13da4506ff39f9ff
f205f6dedd090dfd
d8cd21e8de29f1e3
e420e126101fe708
11d5f008011c08f3
02f3ed3abfe2fdf0
11ff1df71ee74600
030ae9dacff70535
23cc2d0b0cfdafd7
07f2cae2e2b73a4d
0f08fce91a06f2c5
122cedd2c6c3fe16
1ae41006f8f719e2
ddf0bc47fae736e5
06f7f72bf7200416
cb24f90de51cea24
12f404da01fa19e2
f205f7dedd080dfd
d9cc21e9de29f1e3
e41fe0251020e708
12d6f008011c08f3
f805d7f714e7e2f5
19d60cf80555fcdf
ed02e5f8ebd32702
1ccb0f22f33313b3
0c0cdced13081726
f00e1c1429fae821
1620ce01cffc0d23
edceeb101af1100a
f100f42fc7c71f07
fdf8f2eb02f01cd6
b11eedf6f710f8f5
27e5230d41d10cc4
bdf6d31d0be4f310
00ddf8cbd709c1fa
2a0fda41c0f2e017
1d0f102926f4f3c6
f805d7f614e8e2f4
19d60cf80455fcdf
ed01e5f7ecd32703
1dcc0e22f23314b3
e90a3bfdef1608f6
24b115072620fbeb
dd21fbcecdef2535
18e41fff061813f9
2befbcedb9deb919
f6e309c71902fdd6
f1f31a0e06eefa2e
f5c924f2f605f2ef
15f1cb02d410f8fa
0c3c25e9372cfbe3
0e4404060fdb161b
0ee34afc3eebfefc
f134d4c227e2f820
4318f9de050ee710
d902dc1126f1020d
12f30fee04efd7d1
e80a3bfeee1608f6
25b114072620fbeb
dd21fccecdef2436
18e41fff061813f9
ce00fedfface0d64
26e911d5573132e9
cbfb0bdf1b1f0107
1fed0bcf0f0616df
ce28f1f0e4b513f4
08df48020f16e1d2
f0222a32e0030d07
08d31cc920caee25
e008ef0905dbeff2
25fb2d28271310d2
d80bff03f8f20f10
e706293b1dfee4db
1f01d704eafce027
f8dc04eae21ce6fb
3402de0ff3f10310
d2e8391605e3efed
cefffedffbce0c64
26ea12d5563333ea
cbfa0ce01b200107
1fee0bcf0f0617df
092bdc06e514df12
0fde0929f125e1e0
f90eae0905e31037
f5eaf90843d4e2fb
1409f2fdc1d603d0
06eaf0f128fc0def
c730ab38cff7102d
151e0ee80f1c14e0
e302d33cfe03f6ef
13db1a12ec31dbc4
dbf90c2f0ff64b30
ecf2f53617f02be7
ea0dd7e203fe0d2a
54153a020c220efd
0f131f05ebe8cd0e
edd2fe130619f901
082bdc05e513df12
10de0929f025e1e0
f90ead0805e30f38
f5e9f90843d5e2fa
ee0c09140917edf2
06d71428183e06c7
ea1f0227d8da2711
14ce1e0a1d19efc7
f3fceeebdd081cfd
20c8f21203ebf3e5
f72cebf80bf0ee05
f7060f26fd341cce
f739e7d423e10df0
31211108f625f424
ef0acc1fac29eb19
0101ead40c36e0bc
ed0cd62efeee2436
e7ef1fd810dd4814
d91cb221b9f20729
ef31201611f3f8eb
ed0c09140817eef2
06d71429173e06c8
e91f0227d8da2711
15ce1d0a1d19efc6
