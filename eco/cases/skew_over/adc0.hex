08ef1cfe20f00105
121ed71bc8bad2fd
e4001f00ff061afe
f224180ab917f901
0c00ff1a0ef8e2d8
bf18e714e10de9bc
22e01ff6ddefd1f4
3101d918e4060813
11170b0d312513cb
ec4cd003e1232e30
fb2040ea171c16eb
df00efe3220a22f6
0a08092d19ffdfcf
fb1cf529e8e8f91a
08e004d4ef42e7d3
0f1fe31ef0ede520
28eaf7f02af541ec
07471a0cd4e00910
18123fed190510f3
b3edd5ed0c1a6010
fc0a3ce00afe0ecf
1fede11ce702f5ff
f6fb1cf30a0fbe0f
eded1ec6f0f7201c
faef3fcd2e3109d0
cc15e6310808021a
f1cae31a0d0f04c1
c20defe1020509eb
0fb7ff0b2404f8e6
061ee1dd04ecebf7
d8d318e3282bd5e3
0f1fe31ef0ede520
28eaf7f02af541ec
07471a0cd4e00910
18123fed190510f3
00200bf920d62cf9
f3fd2507390e09f1
2df3e627d5fce4fc
18d716fb1712ecf4
ccdcc7f1e4e611ec
fbf205da272a00f6
050703eed0fb12e8
13d62efedaeefacf
0710eef221d3d84f
13acf2f92a0618db
19150be6d91a251c
49c8e7f218f1dff5
d8dacd1205f91555
0f121d0bff0aec01
d21cce0ffd07fe51
e1c72ac53b040f1d
00200bf920d62cf9
f3fd2507390e09f1
2df3e627d5fce4fc
18d716fb1712ecf4
f3d801c8c1e91220
d9d01ade48530ce9
df27ef22c7f90e09
f805ea2017fadcf0
0d02e130f1152002
13c32ae7fd0f0aee
f51ecfeede171d12
2ab848f20a21f9f9
c504e40de5eeebff
10fc06e30b31d8ad
c1030cfde522c7d5
f2f714e6f5f501b8
fc28f8f905d6f412
02e008fd1b06f3b2
1121d72520080d0b
f2220931eceff518
f3d801c8c1e91220
d9d01ade48530ce9
df27ef22c7f90e09
f805ea2017fadcf0
082adde0e3ec2920
04e9111f0b14cfe0
cf3013071a1017f2
2bd0fff6f8100bf1
1d0ff5fe0314e9e9
1f0328052603e601
fe3121fade010a29
f0c450f320e340de
08f50414eaf4300d
15e715bb0c430af9
bf09c336ecf80f1d
11fd0b14194f16fc
0b10e1dbc704e915
000609ba0afb03c3
f0ecd8e414221f64
e90216ed3f28f51f
082adde0e3ec2920
04e9111f0b14cfe0
cf3013071a1017f2
2bd0fff6f8100bf1
0a261645c90130fd
12da0b020c1bfa02
df1df506e9d2d226
22f759f41c2df508
cb46dc29c80bed0e
1519d723f30400ee
ca0decf8d402ea23
d9ff002709e02de2
f21f02300de63c2a
f2002ffb401f00ae
1113cce1f1fc34e7
001a2adcf2f9e2eb
ffe5f32bc6f9e52e
fae8290c0c0301ec
0b32eefa11cf040d
19cb061ce9e0d0ff
0a261645c90130fd
12da0b020c1bfa02
df1df506e9d2d226
22f759f41c2df508
f812f21bdf22532b
dc11281528dff400
ff2efb1b10f204ff
0dd92205324c41a8
e911dffb0bbb0819
f4cbdedb29170814
f3d7cc2cffd4061d
04032245021bfde2
f120fa07fb19fd09
2dda36e0051cdfe7
c629bf1ebbd8fe0f
f7ec39e911ecfadf
081224f201f04418
10ecf7fe27f90a12
e822fdf6f61c1025
001503060bde33ff
f812f21bdf22532b
dc11281528dff400
ff2efb1b10f204ff
0dd92205324c41a8
f4f7c7f0e2ae2031
fdeb0c0e39d506cd
f5241029edeff731
09f01bf6fa1913bb
fc19501be50c050f
e5db09071817b7e4
e8fedb15ffe51005
25f133e71bec45df
ee43f6e2ec27fbf1
0cfa2727dd09fa37
2624031dfffb092b
3a212bf4ef1afbfe
d91cfa0de4ef310e
ffe20b01262c1dec
0a17c63cd9db09ef
0b003a202bd6e1e2
f4f7c7f0e2ae2031
fdeb0c0e39d506cd
f5241029edeff731
09f01bf6fa1913bb
131ec910ea2d2721
06d914dff60c221b
2152040fdbca3935
26e5031a27f51ded
e548f91205c52a1e
000229280b16fcf6
ef16e6d4ea01ed20
00f123db08fce1e6
0ddd06ec001d043d
131708ff1df0f1d7
d828e819e8c90eee
2cf754c0160fdbec
e3ddf71c16e81f33
23e1f1fe1dd60f15
f31d09faa9efe50d
d2042803022d3305
131ec910ea2d2721
06d914dff60c221b
2152040fdbca3935
26e5031a27f51ded
dcf4020b00f7fa1e
22e523045a13f5cf
2ddbfe01a6e22030
f2ca13093801e818
c523f505faf1ef0e
11e6fbf1f833fdb4
3b2bd81cf508edfa
090c210007f23cfe
0236cd16f6022242
2bce21f9eedd1bee
0c0bfe290a10381d
020d16162232e5dc
d13ac72700e90ee3
0b1414212419ed1a
02ecec220fd30df8
20caed2509dc04d2
dcf4020b00f7fa1e
22e523045a13f5cf
2ddbfe01a6e22030
f2ca13093801e818
d50fd326dd1a0905
06ae25d209e802ea
ee14dcf5ed1be80f
f514290aee28f79f
11ffde36e7f409ec
fde911dd2c0a15ae
041ce1cbfeeaea14
40e4210de7e9ebe8
c805013200e703f6
cbf2131306350201
eb320706e0df10df
1ae9140f4ae8eefb
1a0f09f5f4c76c29
0a11ed182d0211c5
0d10e1e9e8131cf9
25f00cd00d2b22ed
d50fd326dd1a0905
06ae25d209e802ea
ee14dcf5ed1be80f
f514290aee28f79f
f904ea1dc505f813
02c6f6faf8ebf9fe
f7fffee7d31818d9
2ce459f8184203d8
291c0f10f1dd0f38
05d518f0cc3404bf
c72ccf21d80620fd
16dd2eb2262f0511
f429dd1e0cf9081b
0f0a1af917f40ff8
cf140c05f813021e
dd0a1d3326430cd7
2c141dfbf9162efe
1ce00e22410adcfb
1be6cdcef912f237
350afedbfeff0cdf
f904ea1dc505f813
02c6f6faf8ebf9fe
f7fffee7d31818d9
2ce459f8184203d8
163cdee1ebfedf1a
e2e02ded22fed8f0
f10c15f7ebe9f51d
1df508f207de08ff
f83afb00ee0cc9fe
05c8f3051efad5f0
0624f4f1db15100c
24e3eada0b06f4fe
e818d1e417bc0e48
211429f53916fb0d
ebd7bd121dfe3a1d
daff3428153ff2e6
11f2db0dd8d9d41c
29f204ae13d710f1
ca0cf2f4c217f601
03e80bd6e146b8c2
163cdee1ebfedf1a
e2e02ded22fed8f0
f10c15f7ebe9f51d
1df508f207de08ff
05e4eafbe3d4e0fb
04ee1d3bee2be3ed
ef52dcd2e0d40f31
282530c708eb06e8
fb31eff708fe2441
1804fef603ddf82d
fb06d0c8f3201e33
e60812f108e9dec9
ec24f20fd3e5f9f1
28cd26f34221ffca
15ebe11ac3d93722
06ef12cd2d0df6fc
1c1108fc16e9e6d6
21da17da100af9f2
f42fdd1129fbec17
1eded1da3af121de
05e4eafbe3d4e0fb
04ee1d3bee2be3ed
ef52dcd2e0d40f31
282530c708eb06e8
e031ccff04fbfd55
31d5f8baea1df2fb
fd12bd0cee0403e2
dbfc27ff19f8c4ca
d9f323f3f91a0108
02f006d1e8fdfae2
e50afa3edcbbc4e3
e5f42e0d20fdf8e1
031ffa2eaf0ce91b
0bf832120a170af1
e40828ccda16fa0e
06ed38e522febacb
0103fefef1f41efd
1308fb3f452ff1e3
f63bd3edf2da0ff8
fddb22efe00c15da
e031ccff04fbfd55
31d5f8baea1df2fb
fd12bd0cee0403e2
dbfc27ff19f8c4ca
fd05f5fce9d73a0c
3cc6ddf41e0500ff
e9e01cfdd5003119
08cc2dcef5f31916
e5f1e0c8dff8fe3d
15dd36f73116e8db
df2f05ee0e19fd0b
e0fdf9160c4cfc00
09fcf93dcfeb0a0d
bbf22cf9090b13d2
0c17dbf3f1f4ec18
e8e24ab904120b25
fef9e80d17161905
36d0ef0529d230b2
d213d5fbe9d40831
18ed29fe0e04cfef
fd05f5fce9d73a0c
3cc6ddf41e0500ff
e9e01cfdd5003119
08cc2dcef5f31916
322dd2fff306fc06
25ef15f22501e7fd
ec140dd803fe1451
edf8090121e315ba
18f3ce05e1c8ed26
31df3bd9e232eebd
da53e028e7fa21d6
04ce062400131005
faede2f3eefa00e7
27f8f5ccc810170a
0005bdfcdae63ce3
f8ecf3de160507c3
ccf8181fcfee1f05
0402380d2e2f0fc7
15120be6df2f1823
1ee110ef27f107f7
322dd2fff306fc06
25ef15f22501e7fd
ec140dd803fe1451
edf8090121e315ba
54dbea20f7d60c08
ffa6eb211813fce4
f509e7f002ebf72c
efde17c51afae3c1
0c06ea32c70b03f0
2ef3fafc2a21f7fc
d110fcd102b8163f
fbc41b051d1beb0f
0700eb0013d10b0b
08c523f6201f0dfd
f535fb16c2122a07
28fc1136fe1904d9
e8eaf825eb31ed14
0b06430a17e10ce7
bdf8dc1c2309e2de
13e623ea1dd9debb
54dbea20f7d60c08
ffa6eb211813fce4
f509e7f002ebf72c
efde17c51afae3c1
efe9f0091913fef9
f0ee21081f1b03ca
e7f71016e4f33022
09e80f2b404eedf6
ed59de2ce7af380b
ffdd09f4e9f1f5da
eee9eb10d0ee1517
e6dbf1feef0eea25
2c1a14ecf201ca46
0ed52e033a1227e1
b7221124eb061734
e80d44e133fe010b
e5fe01f1001610ea
28ca03ee1a060cd8
f011bbfd25190f27
090a4bff21f81603
efe9f0091913fef9
f0ee21081f1b03ca
e7f71016e4f33022
09e80f2b404eedf6
d5f2e7f6db203005
3add33f83320fdda
f100eefa12180c1f
fa05ee0c1cf0f015
e300c30bece335fe
0db526f423230bed
0228db2ce0021afb
3cf60c160e181af1
d1131b18dadbe15d
e806f6161539eaee
2d240509210beb21
d7be54fe0731f5df
f0ee0b49f7f530f2
eae0140701f5e5c3
071c1effd2f2e301
1702490508de33f3
d5f2e7f6db203005
3add33f83320fdda
f100eefa12180c1f
fa05ee0c1cf0f015
dc220ee9f9f8c104
ecf51d2ef5fae0ee
f41decf5f808f921
ec22daf9e90eff11
2548e1eaecfe1b0c
3b20fc2728fee618
f523c8f7e2dffe1c
1b02190c02f2f8e4
c815da4730f1081b
f1f023de31e5db05
0614e6ffcf06e134
06c1f8f21a0e1c99
e809e515d6c50f11
01101ef36b34e601
fd3adf2711082d05
12f522c4101efcd8
dc220ee9f9f8c104
ecf51d2ef5fae0ee
f41decf5f808f921
ec22daf9e90eff11
f9e2ed01bbfdfe24
09f60218191b15c8
fb1639ecd6e8f923
eb321be305db0af5
fb23c5fadef8c6f4
e9de08e6e3dfd4e3
c0e3dceff911ef0b
0ae050d50d18ee04
ed1effff04df0135
bddff5dc1c16e6fa
062c031dff052c1e
29ee3f104029ebe3
bf14da1511dcf702
09c1372ae3f408d3
cc21f719decb2917
f5e3f8f135f5dd1e
f9e2ed01bbfdfe24
09f60218191b15c8
fb1639ecd6e8f923
eb321be305db0af5
f416d336c6fdf9fb
0af8f4e20dffea06
f203fae5e1fce82c
f9e013c80409d0c9
c43c050007c7f820
fce821f42ffcffdd
f40cdcf302cffe20
2efdc81c25f1e3f5
f3fb08eaf0c6de11
d8eb4814eed80416
ece1d9e7e5f1e2f4
1513f227f1eff7dd
1446f445d4f32d2d
f3bbfffa1608eff8
e924a41e29f53519
08073ff14f080fe6
f416d336c6fdf9fb
0af8f4e20dffea06
f203fae5e1fce82c
f9e013c80409d0c9
d1cf1cf10ff61dff
e0eefbe2fd20e9df
ea26f8ecee00115b
22f7f9e50e080eed
cddca313dad3f24f
e2c30efa2d0b1ce5
e6f50ce7e3e1020b
ecdd3d0d17fce8de
f71ae729e0d90614
efa933f8f0fcccbf
d41bf0300c0110e3
f61f0dfc0f2429f4
e10ce2f8dd0404ee
0fd5ed1f3615dd3e
0540e409e92cf606
f7fc35ec0fea01df
d1cf1cf10ff61dff
e0eefbe2fd20e9df
ea26f8ecee00115b
22f7f9e50e080eed
151bddeeff9f0a3a
21b53b0e2d32f8ef
cfece630d406140b
e7ea0417491907fd
15ee11fbff191a1d
09de2a08fdf903f2
f41a03fdfd0a49fb
21dd0fcdf4ef17ad
d62ae32c0f19e0eb
05e9120c221c1bdf
abddf5ecc00a0347
efdf15d4040300e9
faf7072319d4f717
ffe802e420feede7
ee27e3d0ece10dea
cd0238fe20ece515
151bddeeff9f0a3a
21b53b0e2d32f8ef
cfece630d406140b
e7ea0417491907fd
dcf013ec200e0c41
24c526210f0228c6
091ad423fa15e0ea
15d212160f3ff6dd
2415060ceb2e4602
09fd56303ef7ebf9
f1032b1ef8ffef3a
05e124e4eb1f0909
cd05e8f7c3b21d1a
14f325f011211c01
fafefe13e0cdf3e1
f6ed11250b3407ed
eaf8de17e9fe182e
0406ebbc2bfbf1de
f53fe036f51e21ff
e8d82a1316dfe1dd
dcf013ec200e0c41
24c526210f0228c6
091ad423fa15e0ea
15d212160f3ff6dd
fc2ed7f6e3171cf6
ee3218f4100616d8
f5ff064fdd00e946
0ef0f19af831e5f4
26efc8c9e4e4fc1f
f0141dee0626ecfd
ef15f7cd03fade13
03d529f02f0c09e6
0b13ec0def0dfd30
0ffc08e30dedefe5
b20ff0e8abf50826
f2d443fcfb320130
cf4411f2000c0c27
1c0af1232a21dbff
fa47fd2605f81afe
1bd23c15feefeee7
fc2ed7f6e3171cf6
ee3218f4100616d8
f5ff064fdd00e946
0ef0f19af831e5f4
1ffcff280fef184d
f8ea250b0a31fbf2
ee0bedf8da09ec23
f1f1fc35dffee3f6
f73c0500f5cf07fe
e6fe4c0d3e0a4002
d009112de8f113dd
0f204ab935e0fecf
18f1e804f1fd09f2
e6c822fa0b050603
ce0121200fea1236
2dc8fbf63515ecff
f23fece9c628f113
01f740e226f5dc06
ce28edec19d91953
23fe0e0d0b15f5d9
1ffcff280fef184d
f8ea250b0a31fbf2
ee0bedf8da09ec23
f1f1fc35dffee3f6
ea560b2ecf02e118
2a09faf11b1c12f6
0912d02c010d2f04
f8e318ede82504e0
f82cc8dae9f92e1f
0d02f2f7e12817c0
f2ecca35d5e31613
10d6dd173503faee
ebdee6d2f6f4ec03
11f01903eed6f1eb
0437f90ad0012cef
04fef01829f605f5
05d4d5a7b9021e16
eff026e9f32ff5c5
e12af51eedf3cf00
0bcb45b9ff0be5ee
ea560b2ecf02e118
2a09faf11b1c12f6
0912d02c010d2f04
f8e318ede82504e0
cf1bff1bd8e4f91a
341b190916ffb6fc
0328f909ffe40cfd
22e42bfd1ee91e28
daf4bf25e2eae81c
e60e1f0afeda1400
0d1a151808ef1621
2adef724f218e8c2
50f41011d8e4d433
fc011fd93711170e
103aeff709c31b24
fbb926f5200305e8
fa13d5e2e70f5a29
390514092bf421fb
e92bc1e60b10093d
03e9eec41521e5fb
cf1bff1bd8e4f91a
341b190916ffb6fc
0328f909ffe40cfd
22e42bfd1ee91e28
3bdaef14e711023a
0bd1f3e72f081005
051bd9261e210b09
09e7faf31e111bff
cd23250cdde11137
dfcf30d62e33c0fb
f304cccad3f60e45
011300fe1727e0d6
db1bce02edfbc330
2a130e0228f1e5c8
f315bf18ee0c00e3
15de0b1a0a1d04f9
fa0822befd041bf8
3d07eeedf719fafa
ea3faf22040fff1e
deda32f0fd25fb1b
3bdaef14e711023a
0bd1f3e72f081005
051bd9261e210b09
09e7faf31e111bff
07e7f0e5dffa4e34
1ef0240f2511e8db
e00ef348b7e408ea
11bb2ff00e03c4d5
fc3c36fc09190efc
2fdf29f726241df2
e800f4fecb223d25
efd445e0212b00d5
27e9c002e30a020c
29cfff12f6eafc03
d524d1f0e9b9e608
1de305f4d8072103
05db0fdfe1dc053b
e5e8eaee04fe0bf3
fbf9eb291c0ddd01
ecf32af4100f15de
07e7f0e5dffa4e34
1ef0240f2511e8db
e00ef348b7e408ea
11bb2ff00e03c4d5
dc00f7e4ceb2fcdb
31c9fbf720fe24fb
d9fd08100512300c
2be6240418e8fefe
18152701d4c02938
f5145510f738fbd1
11f9ffcfce0ae9f2
f3fe44e8f4c801eb
f514cb08dde6dd11
d2e710e01c0eee0a
f83ef40ac1fa0d2a
32b70e0bf7fd01de
25f4d63e06eb2b07
faf8f3eaf5fc12c9
fb32e00df7f8183b
450411f50f02e6e9
dc00f7e4ceb2fcdb
31c9fbf720fe24fb
d9fd08100512300c
2be6240418e8fefe
d901e1f8011bfb27
f118fdf5251f2a12
f636e61dd30c013d
18f149f609fee4c3
f01af81bc5d1f029
1a0526fa36d3f8d1
3d22eeeddbf6fcec
f92104edfa42e7f8
d8fbdd08e2071af1
080313f11e05d502
0d1cdcd61e093719
25d603e1e8ed1eed
ed28c9eef3ddf818
17cc1e121942e60c
cf651f11cce8123d
d91aecdfdff91bff
d901e1f8011bfb27
f118fdf5251f2a12
f636e61dd30c013d
18f149f609fee4c3
e8d711340313e714
d7b803e8081a0ce1
1a33ff1ad3f5413f
1e0607104b24efc0
f0f9faffc3c70904
17da31f1e9180106
09e2e80be7f61c2f
39d85f10e8fbdadf
fb54e62fe72001fe
1ef312de06340f15
f5d5eeece62722ff
1ce310d30aeff7df
d91ee8d6f8d3fa0a
e7f21a001dfafae4
03e4ecd7eee40001
feb103140af231f1
e8d711340313e714
d7b803e8081a0ce1
1a33ff1ad3f5413f
1e0607104b24efc0
e236cc27d5d1f032
30ddf90d1b1221eb
c0ecd3e5ecfb2c14
28c306241f0bf914
e81b3836c1f9f303
20db31020d182ccb
1529f9011ff50b13
f82e46eb222205e0
e500e708e53b1519
fcef10140ffe0cd6
0bf400fedbdf0835
1c06130d191b06f7
190bcc12e80a6a29
18df11faeffe13dc
421fee0feae512e3
e6dd08cddbf2e122
e236cc27d5d1f032
30ddf90d1b1221eb
c0ecd3e5ecfb2c14
28c306241f0bf914
be05ef3402f3f8d4
fc1b0df2f80403b8
fdf4d0033a133c27
44c218fd0cebf4cc
070e2de4ebf72209
e2cdff13440529f9
e30deeeed8f1e31f
07f42f0905f71714
0137f7ffe6e9fee0
00ff19edf230d4b0
f806db08a4e70a2b
edb20ffd3522d510
fff8ed14f60e0df3
26e247ed0b3af4b0
0212fffcff1ff9fb
ff0117dc260f10dd
be05ef3402f3f8d4
fc1b0df2f80403b8
fdf4d0033a133c27
44c218fd0cebf4cc
d91407eb3807091d
5aef1ce9e20de003
092d00d1c7f427f5
3ae615f61bf5e1f0
4c30e224f712242a
0a1223ec433e0be3
eadae90ee8d510f2
20ffe7d6fa0afee2
1efcbd11fbe1020d
14f31709f7cf04f0
f508f734c0fbf70c
f4b4070a07213fce
0b07e4e6e6fce9fc
14f4081146eef9da
ec1aacf2edf81212
e5c8f4e21626f0c5
d91407eb3807091d
5aef1ce9e20de003
092d00d1c7f427f5
3ae615f61bf5e1f0
de16fd27e4d42b2d
19f208fb1aef0e0a
f02bc54f0dc9e722
01ec1b06fe3116f3
d849a906d2111408
20b608fe18fb0ac1
00e6c5dd07220d1e
e936fff02f0205f4
f808fced00dc074a
31d82ee31225e9da
19ff0806f01e2ce3
0103e6eb1ee2cbe4
0b4df5e8d91bed26
f5faf9f5fc29ee28
0109b5e8eb05f011
1606e7081b380b01
de16fd27e4d42b2d
19f208fb1aef0e0a
f02bc54f0dc9e722
01ec1b06fe3116f3
ee1aef11f2da0b3b
2bd71c14fd32fef2
111213edf021001b
caf234192fea2aea
e300f5fd081ef2f2
2ad208f409000bea
1013ea2ffbdc10f0
520245cb24fb14fe
0f12c509fd201e43
f90ad2cb13ff07ea
1831e5fcf2293022
11cb2d000619f60f
ed17d5c7eec0fc3e
1221d9f23c3becc5
f521b615f2da25ec
0b00e100300ce905
ee1aef11f2da0b3b
2bd71c14fd32fef2
111213edf021001b
caf234192fea2aea
