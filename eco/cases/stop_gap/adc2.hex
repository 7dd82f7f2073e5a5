0bf1f00e1610c137
ff2f1716d9421727
00370fd406a9bdd1
f615fb05fef90cf2
beefeb0fd9cddd31
fc062907f35817d4
06e6de01f0e2ef12
160f0717ec180ae2
f70027ef52fdedf6
4de1302ad6f92f03
c3faf9d0e5ed0625
03f51906f713f02b
e6edd4d2ef1b2514
03ecf806f0fd0cd3
eacd2fd8d50ccffb
28e6b619edef300e
e8def9d8d7b8e50b
2b1e1ef8c402f2d1
fadaf1d5b902141a
04e93b46f72af9f1
03d5d2e1f7c4df0b
070b0cf606f522f2
f40afeea361ee021
2defce15fc1e16f5
0f00fc00f5dbf9cc
2f17170cdff10bed
d736fee128a2a71a
0dfe371fdf0378f3
ede8f0e913e921f9
0d312ff7fc27141d
01db36de13fb15fd
22fcac15d5092afd
e6e5fed0c6b6d2fa
21261ffed40ff6d3
f6e3e8d5a4031b2a
110511dfcaed2ed4
c42fcab6dc0bc62c
3625e82a0f04eb0c
e91beef325fcdc11
0f25ff3bdc202bf1
e6e0c3f40bdfe01d
0ce611f2010d4717
e52104140ebff025
0a0c1a03291dd0f5
db2a29eceff1dee5
0805e6f5c3fe0ff0
e3c6fddd15bee3e8
3a1a0621f0f8fdcb
11e6d7d4fd11f9e4
fa161f2f2617f3f5
fd07eac131bff622
03fa01dcd3fb15e7
b82bc3b8ee0bdf39
320df5230e13d808
e00cfef618efe407
33e0d8faeb2f1afc
9b00c501dfffd008
f9f50e29cc3e230b
bbf40cec1cf0e7cd
41d3e818300f03c4
04e8c2f8f70cdd25
05160ceffb2200f1
c9dff1bde9d5cd08
f2100ed7231bf64c
0c0be0d521eef823
22fb2935d007fbe6
df15fbcef0f1074e
fad90ef60ae92300
08f4180d262919f5
1900fe261710070d
dcd21af91fc0ef3c
3adddd08e83a130d
a9fbc8e7d7fdcc15
fae4fc3dd8251d01
b9f80beb0cf6e8c3
110ee808e70b00db
010cbee631cfed09
3d241a350d1c15e6
f030eb0436d1bf12
0f29234b190f0c0b
c3e7d9ee07f5ef2a
282ab419eb231fa3
d70cdaf526e50703
25330b1ae9d6e908
dae7f90cb82ce5cb
0b081d06e4f7fc0c
0e32dac41ccdce20
e519131a0d051521
10190ef404dddf29
23002a10103b2c25
e3f61ffb36fc0626
0d210504e40c0bd1
0608b5ee1ad5d4ff
3c240d320727fff1
e231ddf71ed6cc1b
1fe2dce8f51400e7
ca05e9dd24dffb2c
ec040cfd1ae42606
c30dd9cd11c9c409
260f152a101924d9
c6eae3dd1ad0eddf
0cedf60be142f532
07db11c8f11dd700
f30e2227e80c1324
fbfc3933d8be0f25
4909ff2003f90715
ed1fdfc321140419
350224e7f0212905
d3eacf02cc038a20
01e2f6ffe8ffcfec
362aebd5f3f70a60
15e7d904ff1ffeda
cf09eefc2cda0a10
e601180e0de210fb
c3fdcdd303cfc71e
fbdae40e032604e4
f9f4171727efcf03
00fd37201cfdd506
ebc5abc403109f08
23123738b80c11d8
eee4e5f11613ed25
04efff0cf2fd2606
eff51dd8f7e3fe12
2af844260d3f0407
e120f9fcf1f4de24
3718d809093127d4
25ccd3b71ae1f838
1b03ef12dd07ee0b
01310b23eeeb22f4
3d28fabe2f360308
ec25f51eff0bf518
fae10009032a10f7
e7eb270719e4d8f9
00fb341235ecc9ff
f3e3bfdcf0fb850c
0d081604e9283ce1
e906dec7e3dcce06
18d10f18f819bdda
fee610fa1ff7c623
041bfbe7f42e21ff
e9eeedf9fbd7eae5
202b0e1dd01001ea
0c2b1d180dc2d924
2338034ff832f1ff
0af5f3e1f4f51126
0f1b371c27fcf2dd
ee59e3f5fad3d6f8
30cd1706fbea22e8
d5e01005d31d1ef4
4c360932ed1d1800
bffbe0f9df16f4f3
031d210c002d39e2
ea03cfe9f7dbd812
08e4230e191dade3
ebdb0bff1ee9bb1e
51cc1f0600eefdc0
a4e7f8f506cefd31
f01efe21d521d6f0
fe2bf1ea1b03f30c
f4f8162f003934e3
ffece2ffae020a08
fc1619100228f8f6
0dfde510fbd7cc0d
e8271906ef171a14
cc18a0070aebe919
140d2a14edf011eb
1a0bf8d0cbbfe83c
1af7e014f2002144
09e0090fdd061c3c
3325c7fdccf12ffc
affbd6c02dc8e8ea
58bb280913fdf9b4
bdcbf8f6fdecff34
eb220406e006c0f8
fa37f9f424f8ed14
05f3df0cff320de8
e908081e2dfd0f30
042314322b25fced
b706ee1ef9fd02f4
1b06e83a071236f1
06f4e0efe4c81e0c
d71b183cfdf54b00
e404d2f3c0df0225
2be642f8ea1721c9
cf09e0d92800a907
310d092aed425a0a
defbf2fc2ac83ff6
19dcfffad9e7ff33
f118ebe3bf09d23d
041ff1eceb1416ef
f614f1e223081a28
09f1ca0b0e391ff9
ed040e170ef10033
053506214320ffff
c10dec16eef91afa
5cea2c23302934f1
061ee3caf91d1114
f41406f91e142300
f3edf4c9fdbf253b
14f623f804541103
dad30bc626d5b912
e718df221444fa34
e0ddc521121bf318
edf706fc13f310f8
0934f018e8fbe6f3
2f152234ee08ec17
0226e60a191aec32
fcdef0222806e8cb
eae3d9f333fbc12f
06f405f4c54b05e1
ac1201fed9ddfb0f
7be8221b181539e4
0412d3befa232216
070afcf1351d26e8
f7e9ebdb09bf1b2d
f3fb0a10220d07d6
ea38e4e103f0b820
3d21010af2061f25
d0fed9d2cee4ed1c
2119fb1f33f701e4
d32ce4e114dfee25
0f1dff05fd2107ef
f8e10d1cf4f2184d
25fa3adfed0af5f8
0de203cbec16f5fd
1330dd2b0c391cf0
0431dbe2e7f2fc41
35e544261a164057
2dfaeb0d0bffd902
15e9e3e9f831fd2b
ecff13e22bb3de0f
03ec1e281612fac0
de29f2dc19eabe0e
1d0f0c0ee2060c1c
d70bc6e5bee7050f
f10b2df2e91e0ede
effef003cd29f1f4
23fe2df70afdffef
0ffbd3f0f9fce633
0ac5d920083bd3f2
caf804fbfee90213
312afb46031bf9e4
ea0fe4e3251fef29
55e8072f0f1134e0
eadfbafe12e9170f
fd260504fe4447ee
0b15d51ccd08d71f
fde40ff7fb28e40f
b0cf01da31d3d30f
2cd70222364212f0
2bfa3efce3ebe9f4
ef1d28eada1610db
f3e7e9f3d307fbf4
1ceb31ee0ded1806
faf9dee2ff04e735
60fffd1e1a292bc6
edf3ed080df0271f
36f4ff121f1df800
0e11f1eb2203f204
bbd40b07da0b58e3
072bf5cbf3fff2e8
1ff0041e0de11702
dfc0f9eef1fb010a
11e32e1100272cd1
e90300ee12faf80f
0e2ae2c9f210fcfe
e9edf7d59fd3f646
25c35613f60c08cf
d407b4f1f3ad14d3
fd29d9f1e61b48d7
b326ce0aeee0320a
4d01f511141816e1
f8f3f2190fdd2c11
3bed0127120be6f7
1328d5e42ff2e12a
2d012a1aff24fdfc
ccf7df3e0def0ee8
f7ec16f91802082b
f7e609f1eefc02fb
040004122a5e3ae0
d2e502b8fe1d1d1a
e9101d1b0602fee4
fa04f1ef15e6c32d
13ed0e1ee615f2c7
0825cac816f6b4e6
27260927d51e0102
d2e9d8fa01ecd520
ec322ef5352508f3
cb37f809d6fdfbf4
4ce9d708d0fb0fb6
ca1313fccfded101
37f7320e0630f302
d8fad52900e503de
f2db26f51bf00a1a
f7ec0002ed06f9f1
0debea14ee1343e1
e20417ca11e6ca0a
35ebf41e1e0e2406
f9fee9de07e9d9e2
f5f823eee4beebc4
b3f5c71502b2ca0a
33063be21c0def0c
1efbf2dac1ece5ea
ecbd222d3105f3dc
f00a0f0e33f2192d
0ae4e421de4f0bec
24d6d4f6d8fde70d
1ced1e0e0732fbeb
e5e801ff01f5cfd6
013226ef1732fce7
b101e9daf7d7251d
09fe00190f1133ec
d80413c51aece203
38ec06fb07080af7
e510eaf227ecf7ee
04cafc241e49fef2
031b02e71ccd4620
080b3d250a1b58d3
0505060b1dfe0305
501311c60a2f00f6
e3e82be6d5b00aef
ebed1406fb1b1e07
f2060be830f8c635
29e8003f151d1df4
14f9010d38f7fded
5e020517f7f0f4d6
c500d8eec902d513
3c012cea141843ca
1026c44fd3f5d10a
13cef71218eddff8
0ce9d4dbf9ffeffb
fec002190d40f4e7
1f2006e22ac82d0a
fa0e26280c134bd1
0006fe051e0c27ff
0e02e409150108a1
d303010bded70910
0df829d10c2532dc
180ccd0316e5fef2
26f604421f0646f1
d02c0b0bffdaf8fb
06124039e8411fe3
083d1cdae2e5c1f8
dd0844000d0c0bec
f4ffcf17eae3f21b
e31ff41a2823fdea
f0f01109f13beb0e
2cd13e16d812de14
edfdf12936e62cef
3910024dff4304e9
b3d80c07f8fdf016
0a11e71224020fb1
d4ef06ffd7e71318
07fd2fc60c3223e4
2709c80212e4faed
3ee4be30ec381c08
f71ed6b8f7c71ffa
21fa1403d1ef20bd
f016d0eacfb72e02
13fe26ef08fb2822
df2ce6f4e7f9dd19
4fe9d3f6f90a19ed
c4f8ef380bfaf81c
0c0d28f819105815
ed32fe000cc2f521
38070705c9f00ee6
d315fa0324fae304
fb0822292c31d638
09f3f2f81fe52857
1a3c2e041ffefbed
04d6d02ecf02f844
39cad63eeb3a1ffb
f214e0bff9d00ff4
18f81e0fe3f42ad4
f90cdae8c4ce16fb
d31810bd21ede8e3
f010f81627eedcfc
3efc11fff2200b22
131be619bedceb27
2e19e924cf54f3f1
1eebfdf0d312e21c
f926fa0211f6f6c6
3a1af0dcddd1d411
19e11afcf02a1c26
f7111e20e2f3020d
2f0c0b4913ebedc9
e42ac3d1fb05fb2e
42c03420e750fae4
05fdddeb21fe030f
38eb1935530428ff
d3d9e01909c50c2e
d62610d706f5f2ff
ea24e60425faeb25
29000a11f9220012
0912ee0ac5d10320
05bf38d8102edec9
f001d11d33103bf5
25cf07000a06d5e2
f00df8fcaee1042a
f90703f42601310f
e92dc526d4d8b344
0fec3c0226400c13
ea0a1903c8fb064d
ebf70c1f0025e7c8
bd07d7e00ce5f61a
2702220d0ad6c3f8
0445fc1302d8ce22
13230613cc0b2e00
e412dffef2f80c2d
1e2de0e916ef0a11
192fc8ff17db0417
f9c535d90027f5d6
eafce21617fe26ec
2eccef02270fc9fe
d603ef01c4ce1f20
16042aeb522913ec
0dfae604fed1cb06
09fb13b31bf3ef04
e6fbf0c438f5e1ef
12ee1f2bf909f9c6
dbe0d322f9f8fe1e
32f615df04f4f7dc
1533fc1be8e70d4c
f4d73411fd1b14da
240e0d3603f5fce2
101126ea1a15dcd6
dc3dd306f8ea0f3d
47d9101a3f28e602
f40101a2c1e3de23
3bda011ccee5e6f7
252afcddcbf800ef
2be71ce4433806ec
17fbe301fcbdd4f2
16fa00b418f3f610
db03f4b73af1e0e6
0ef3e81a420cc7f7
f72904c8ecde432a
510620cbfcb0ccfc
d916e10fe5c502f5
02fc042cf4251704
0d24f1d3f8e9f5f3
121c01061525f0cd
ea22cb1feef1ff2e
f2e005e41b09e6db
ed2ad609f4d2ec66
07d23ef918264424
0d02e1f0e7f3e236
1323cffbfc1b0727
da02eeefebf1f440
fcba3bf9e800fbee
fa0be32edb00fc44
0aea012c4f04c8f7
fc2becddfad75416
490022c01baed1f2
d20cd4ffddddfbfd
fbe420ef091036fe
14e491d53404fcfe
f4171d2c29fd14d9
06f60618cfca11f8
f0dd21f4f5340dd5
eb4db443d3f81a4f
00f40de4f928de08
d1100ce4e4f5ef15
1b1f0b011214eae6
df26f4e4db2cdefa
13fd05f70c370ffa
d43b1ae105dc333b
33de22e1faf3aeeb
e01b05dd01e1e11d
17e723f918f5d412
ff0a3cedbf28b52a
05e43df50d1128ed
1feb97ee17fc03e6
ea12222b2dfd0ef1
07f3f523dac506f7
02dc001c441e37e2
e40ccdfef20db623
3010e12cfd0406e3
f111d6fddbef4427
41010a2cf116e10c
0326b206d610e10a
44ebe0ed0b3505da
07220f061bdf2d1e
f32f0a1ef4f0e50d
fc20e1dff5ebec37
f3cc3cd4ef102505
ffd5b100f9ed03f6
10042bd0ee2cd6f9
0f39fbfbd2201c12
fc0a05fc3a2405c6
12fdeef7e1e30d11
02c6f9144b221dd3
c008bf09fb14bf1b
2211d829f6f712ea
e81cbd1cd1f03a22
e9c4ece73cec34d3
ec3c1bed03e0cf05
130905001c1eeac1
e114e60407193621
1e3601e836ec15e9
00e49626e024def2
e1f223110b1dccc3
c11ceb2e04e9d63d
dc100c0816340bc5
c42bdd241b13f138
14bd18f21d3ee705
07fd07e9e8f234db
24003818fd1bfd14
eb09e506e1dbf022
22e1fc080019f505
e440e0d0d126250d
cfc0eb042ae025dd
f924080b0cf2e0ec
16f60a061420ebc4
d31ff5f901063b1e
e1bf2508f8e7ecc2
fbf4fa3415d2d05e
09b1620b4017f5fa
fc0712d8184818eb
20240dec1c09fdfe
05e1fd0422d11608
09ec1e1123f7eee8
120de7eb08efe23b
3ee01ada37e1edfa
e504f606c6fc1f44
fb0115db4c0311f9
01eaea0906cef20d
43fefcd9e7211cf2
e2300211c7cc1a22
f7c3280f001ace25
d251d0dee6e4ceef
e8c426f5fee1dfca
0afdf01f0ef2de6c
0bb54c013818f608
02eb10de1c382adf
f825320c142213d8
e921c8e2060ff8ef
55e2290803eb13d5
21071601ebbcf203
1df436fe1337fbd6
e62ed8fdefdb4b07
e7faf1cd19fad4fa
0d1bc1f006080d01
e8e1e7191b0124d2
121ae31ae1f4fc62
43bddef01226f5ea
dc3af9e4c8ea12e7
f2e922e9def112de
fed8f4eac11a06f5
48fb0ff01e192a10
f4d4f322e405091d
f61934170d21f9cd
ed1cd5fc07f30407
5dc21512fb0602d0
1d03350be1c301f6
26ee38c1d7e7fbe3
f11309fccff3dafe
2edcfff91cdd07d2
cb0ec8d5e1efdbfe
eff13b0deb18f51c
e424ea02dce22d00
3e02da1417edfdf1
1b290703b1fefc23
1ed9eaea11e112c2
f308f71d25d20e01
c609fc3af72de0fe
fc02fe2804dc0344
dfe530221b2cdc02
27e80bf4c0ddf1f6
24e50eccfb15d4fd
f504b406f4021538
33da34c6cfeb15ea
010605fbdff9c4f1
40f5fbf721e513d8
c617aee8d2d0f211
1a00352d05f7e405
f20cbaf6fb23e719
11e01ad9211903c3
15f5fe172ed01536
fbd624264325db06
ae2716fcf6d9fe35
ffef30eb2a1cd3fa
0dfc2316f0c3ebef
efeb1af136000bd6
fafafcdbd40b1efe
f1ef1b2137c634ec
f402f9011cf0db25
5de2f7ea05100e03
fd16e902040d3b2e
ce31ffd1fee2d6fa
213fd728e2fa0539
2ef5401f01f1eef2
e923cefcec1ae609
24d21dd32a2c0aca
f7f210042edf1431
f1d802cc04dbc129
de25f2f3dc24f402
0a22091e330b14de
dbe80443e0f8f8fb
42da1af746fcded4
eaff41d3ff0b3631
faff301821160a00
0a11fc2ad9053e1d
c3cf04ee212831de
ed1d070810f1fa15
01cf09152d15e8f1
f6fbfd0705e211d7
03d74329f41afee0
e718b744cc0a0b11
22e84914f03513df
33f6e401fef9f125
ecd927dafee4df3a
dc22f0f4d416f508
1910231224100dd6
d8f5f435defcf313
d70a0f3e1e27fb01
e65bf906bfe2e817
e4e61fd3ff10edf8
272dd8e8e8dc520d
4ee2ed07ff0e22e0
e2f7e916fefeb525
f41458edeed52fd5
e621fb24d5d517f5
e6e7f4eb20dae8e9
ea16e42728172529
08f537db1b12db1b
f0f1031404d9f7e3
10dffef357f5f7e3
ca03f1f7cef50e27
2019093fe6f4e917
0c1f0207eff7264c
e30106361a28fc0e
ea59fcfac5e8f31b
d0e11ed9f41cdcf0
113ed8f3f1ea4712
ffd40109f61f02bb
ff0fe1ecfbe90dff
c8d9f11824c6190e
bf45f415d8fe2a18
2ada39f73af5ece0
d912d4fc0f09f10f
f90719eb1bf824cb
ec0fce02d703315e
06fffc021b150efc
000ccc07e4f24226
f10aff05e0f2e01c
d6dc2821e6d417d6
eeb438c826e820ee
01f9e9f4d4c1ef2b
fff7f713f842f0cd
bf2be10c0afb0ada
03d1f603f31cf4ca
1b06dde6f4ed0dde
dae1fc0e3ed11906
cb4cef2fe30413fd
1ca10e0cfa2214ed
c369eaf0eeebf5e6
f9130dd848f111d7
dde1ca3deb030833
082a03fc0f1ff217
faf0faf7e80013f0
c3dc080a15df03c3
fdf5f901e2e915fb
2cf33931061c11ef
0af0e5d8edfefd16
2add2ad0081a0a08
0a46fb0a14071139
10c00bf50333ead6
18120c380a191d34
12b5254356f7e6e9
2df1e62eeef72817
efb21d10060d0400
e65fffee05dae5cd
0019fbb953e70dd1
d2e0e431f2fc022e
0b06dd9f37111bdc
df07d1ece3d104f1
07b911f4e303ffe3
0a2f0d22faea020a
ebd703f320440bac
d710d1f3ed051b0c
211c561822cb03e7
f83c0a0bdd17f608
17fd131e1bff2aed
d7dbdce609e01b36
f9d61bf6110f14e8
1706cadedef048fb
efe30fdcfd2cceee
062305d6061e1ce5
05f6e3d737e40311
05fdd933d1f40762
07f1dda241fa1dd4
dc0bbbd2f0d1f1f3
17cc0adfe80a06dc
1528063805f9e6fc
16e026052f10f9fc
3d1ae923e6eef931
15c9f90a35400ec8
ec3ddb2e1af534f0
4800162f05ec25d0
10ebd13a15e7241d
1b020add0525e6e3
04ebedc3e7fe15e4
37e1e7d947f8d9fd
f32cf02fd9ea2a47
e0033b220dd2e8f7
0622cb33010b03f5
f1f03ecafd2df111
3c11dcdaed0b0d0e
cdffe0e7ee0116d2
e4ece9dcd51ff129
0cde1206232a04fb
3515ea1701db1825
22b8f21c27401ae8
fa35e925edf52af9
032343072d0c14df
1d140123e908e70b
28d304d41b3a13db
ebe7f62bedf2e81d
1bf4202318f5f9cb
e60419041f453a2f
f08f37ef0f310d04
1227ecdee71a1a38
07121a0f310714cd
d7222a24d604040c
fbea3bf723f3e5ce
ef0df325efd909ec
f4e5e8e61127c41c
df40c413d5c7ff06
fee803ec0c1cdffa
02fdfc0037331b04
fd3c39ff29e518e0
20151023e50aeb0f
22d1edd53a3302d6
05e3c82bfff4f718
0717001522f008bc
ee1af6fcd0581d1d
e2f017f20602e511
2924cf160c151505
0cbe032e1416022e
0b2a1207e0abea26
24ce10b60b18f1de
04f4c9e617db3b26
0de72219011b2cef
f729d91ce4f5d805
f1f00ad31c1510e1
ce22ad0ff2db21fe
1c23e8e21506ca03
0a59d60bfbf71055
0b0a0a0834ec07f8
ecf2fa3def160d28
1710db142efaedac
0129e303c76a24f6
d8f4ed070706e11f
2721d804e90c1406
29f805f511fd23e5
36f6bd06f6f9ff17
11fc0c1b2836d707
1c36d806f9d9ed1b
f9db11fd1133e9ef
32fffe15d9ed1216
f50529121dfffad2
b11ec220ce061409
23df4733343ee2c2
001043ed4bfc12d5
1ae7fad146f4ec02
0538f908da092c01
dad729dd29d404fc
0514ee16f123022d
0dd014c4151dcaca
deedfe57fd03e510
19fb0008000026de
3a03d107fb0dfd12
04f8050a3a43dd1a
2931cf0effe0ee05
f8d84fff130deed4
0c11cbeab0ec02da
09c5f2e12721c7bf
d10aff0aeaf1f614
13ce111efeff19d6
02f02517e3ed1c14
25063019591fb9fe
17e1d612f41a2215
dfd3f3d70a1b1627
d92ac4f0cee2f008
d0330bef44db000b
ec0a020f010c0217
03b22c2322fdefe7
e11c2b2f190df7f1
d8d523bee9e1ecb7
0217031f07111f00
f4dc3ef32726dadd
0723d3e7c0e505e9
04c8fae01404dcce
d1fd0c05fbeb0919
00e61d1f0758fc15
f61707fdedf8fd40
12f70b234314fbff
131104e8d915ef02
3f142808f4dfee23
ef17fd17f8ec290f
f8b84fc11ef2f031
ee120f21c7093227
e60009d213fade04
0812d7c2020c0107
d8d322c904e7fccf
1340f81de909344f
fa0521d23e0b15da
e601daeb16b2ea05
2eeb17d5081a08e8
00e4fa39c21932f9
f4f62a121652f215
fa2824f8faf8fe41
fffb06263a131cf4
150d0dd9d30b08f1
fbea0efe212fcef2
e2ec07021414da0c
fff51a40f90ebcef
c91bc5c7bd07e5f4
0be3f1eb21fa12dd
1f1308defbd50a0a
ca1221def9df0aed
dd09c00dc9ebffd0
16f700b7f013f43b
1c45cdccdb1a022c
18d0f10929f7ecc2
ec0afb19e2341829
e8acfac02c1aeb09
3328f23ee1d51808
03f522bf22e9e10c
0545fd07da07f33d
f5010e0a2c1bdff5
d8d30efa140fd307
0dfa11340c06cbec
d30cd9b6d207f615
f3c9e8ec3428e7b7
e222f6f8fbef120d
05dd25d8511411e4
04070116d9efdd17
37f5171107e2d909
01041b294a321fea
fded17eefd0ff408
f2e7ef10220b1504
dec209e91605dff7
cf0ffa07caf420da
10f918f2f71fb2d6
dc0bdad5f3d5f814
05fc2d072df500c6
421f183495edf724
e3f618f5ebbbd5fd
fc1ddf2dc5c10d12
eacc01e72314e5cc
f2220201f606fc0b
fad937d063f71de4
f904ed0be0ec0027
dafe3325fd11fdfc
032400ee02e7540d
30f02137f20ad215
09060758f5d61a23
0fdefa120dd9ea1a
d8350835ce540810
ccd51b0f27f50fc4
ef06b11d05f023ec
ee24f5055d1718de
1c0eef1d1cf40a1c
16e6ecd800fee4e0
cb0fcf06c3c9e309
f51ce4f350e2dcc4
1225dd39b3e53828
1dd028e5fd09f316
130dfb281a0d090d
d6e81e27fe060800
071e06f4ef014b11
49e91b2d070ad114
0e1cf95bf2ed192b
0701110518d9dd0d
0027fbf9fa0aee21
43b608ecc51afa0b
e53ffb21f5f818d1
0517defd002eaed1
1ef1e310bace27ee
e9214cb9fff8ef0f
1032ea0ae81edc4c
e71147d72c29f90d
f422060c1efc04f3
11d5d90725e2fce8
11230415c91a0a1f
26f615f11e13e2b3
1222141110f80ef0
0dee1d2b31f1ebfd
f636fe40a203170e
1bf4fe1c12f1d604
062eeaf6fa18df20
42ca08ecd60f0e0c
0339f21af2f226e7
d72a0a0c1ef7c60e
fe0f09f1fe00e52c
ecd2040407fe08d4
dbe5f512e2e4fef0
f8b44ddc22020a16
1448f3d9d919ce18
fd1811e92eec2016
0601eddcfe0d0dfd
2ad422f1f6f2b7d5
3104ff40eee70326
10db12d82f23e0e5
fe050ce4e0cc23f1
26b0f2ff17f2c1e3
eacff61af80201ef
11f51eeb350acac9
0d55d241fcf218fd
cf1d1af722f5ae08
f60328e2f805ee2b
d8ea0ef10de911f1
e0dce20bebf1e4f3
259b20fc190ddf0e
c810e50ef110ed10
f1e2edef32d6d6ee
44f50bf902f81d39
29e6290b0e162ce5
3e10eee9e75018f1
e9eaf7d61b061802
2b00e742b4f03aee
e3f0e8ff20f6b50c
0326f4fcf4caf00e
e6ef44e20fddb514
e8ed0bf8fffa0439
4bd022ac001823cd
d5f2f319c4ea0f38
f6df10f702e9bdef
f3190bdde4f101f6
128e1ff92407e41b
c80ec914ea07ef03
d702efe113dfe5dd
38eff100f5002134
00d01f182918f7fa
0f04f7330f1b112c
07e903f6ee0a05ec
0f0ec821ddd42230
c13216d923e5bec4
f225fc06ee0d0b03
28d40a51142509eb
1636fe27d81505ea
0d9ee6f01f08cd0b
ddf9f145e2f0fbf5
f6c61ee416fb14ea
334ef65adf14fb03
13e2dd020ccde301
1312f4ebd71b2416
0e0f43f832341038
ecf0dc07fa2e3b02
eded22ee1012f3ee
ff0ed44207230936
06ea20e9f50af4fa
fefbd525d0ce431a
0829f8dbf0fcd002
c323e816e3f0fe21
1ad1051f0c01ea12
0fee27131afd3737
eefe13dc290fa1ea
4118c123c10502e9
1aee2cbbe3cacc0f
23130143ea000fda
ebd9f24a1df702c8
f8e8cfd2d820ecf2
1acff3132d1bd9ed
0015f435d9e9ddfa
f5eb23dc15df02d8
090b05fffd0f271f
0af932fc1dfc10e2
0d321e15cf0ce805
1630ded5d71ecc12
d930fe02e3011511
1bd00d2a04fedf1f
03e8152d19013343
1f1cf4d50c2cf1db
ed1bc3fff1f436f9
c4f9fe173ccaa3e4
1b0a2c2fc0e516fb
2fe5fbee17ff1a0b
eb4d03eb03082623
2fe7fbb9f5fed1d2
2e561c02dff80cf0
03f019e708ea1008
fc1ce2e4e5250b00
c9f91dc515f8e8f6
03c9d40bfb1aff33
ddfe220412efdbef
e66be700e5f30c07
2518204d0000fc1f
d9160a42e8ed0efb
2e24f3e81026e8f0
fe0ad614f7e54322
c3ff050c38bca5fc
1bfb2228a7f501ed
ee050002f2cbe4f7
08f4fe31f1efeeee
f4e210ff30191615
17f2f428040a382c
05151e042622d309
113c3108f9e84933
3cccebceec13de23
2021f4e3a828dff5
f8bd2cf2ff1ae805
d909d8dbd212ff34
0dd9e7d61907effa
03eefdf7d400d732
12e111f6200dd8e5
0122f93dff243224
fdff5202d7cf1b17
1509e002f51e2829
f1edeefaffcdf4e2
1613f844fefeef07
f2c1f8ff3f272222
26defb35f4241c28
d9b51bcf2eefd5df
190c251afb0f1a20
2012e518fb240702
30fcd330bff81827
fbbe252110f4f0d6
04ecc806f32d02ec
d2fd3dede406d603
1d30ff2f08fa16fb
26fc0fd02c05de0c
f420dfe42a08f127
fae5080a4108b5e6
bfef1012fd3020f9
0efddfc717e7c2ce
c7f2d409d2041301
b8da0adf1cee1423
2448f319f4e3bbf4
c4ce08d832fcdcbb
1009221efc0b0b29
1406ea11e027ef0d
25f7f030c20c0316
24b620b92f0c16f9
ee30bf10d4e33b10
ecc729032302c71d
231ff5fb08d8f50b
16e2240d10e3d5e5
0c38311bdb164d05
f70236d3e5e60adf
3505f634f0112efc
ea082afbf8e6cadc
00c90707e83a202f
390500fd0f0e0422
0657320fccfc10fc
04ca0005ec3308df
e8f4f908f50916ef
d8010add1cdd0113
3ddb00e4df11040c
2cbf16c827162ff1
e006b007e6043401
d6bd05fa13fcd026
2b2eff05f9030627
41e4fcedf4ceffeb
f9f3012ecf04224c
f2ed12f5e1d009fc
ad2a024df103101c
00effbeb2502be0f
2635ddecf2be2117
e103eef107d811d0
2f0ff10dd51c3801
f2f8e0e3fecbfa2b
0a11fb43dfeffee4
d6032dcc4e10fbd4
2617cafde1f30521
d2f402e7e6dffc19
0609e0dce0dd3ef6
0f9cfdc13a1efc09
01da0eec181f0ac4
45e0f7f1ebdcfcdf
e7f00f24e5161e53
fff31919ead900eb
cd2a053deae8fe24
24dc0fe145f4fb05
04110c05df02e11f
c3143b3e2303e30d
10091cf9c918e429
ffd503b339d0dd01
faffb927d8f65719
d90600dde7f6ff06
242ade080f0c05fe
e7e706f51c09d724
2817f732c4193925
1312e3f2d708ebf2
03020fea17d53024
23ece20035eff013
0c3afdf8123d2bec
fae80ab024221aea
fefcdd3a0e26fe15
1dde28e22efcdce7
101e0800d1f3e920
c0243a40240bd21b
091904f2e72de226
15f7ffaa10cb0026
0e1c2a21e6df201c
5e084c10dfdfd8ce
10301cee16053ade
fcffd7c41318f1ee
a31afc05e10e1f06
1e2507d434cafa1a
fe08cf1405dfebea
e1f9ffd600d5c319
086e190beb232c0e
e1f0fef30f0204e2
4531fd13f13c3a09
d1e130ea26e0f3d3
2e05ec25ead00bfa
f7e91f14270205f0
3700faf5cc120307
18fd01c406e0ff14
17172b1cf8e21116
4500460cf8e1e9e1
184418f3fefb2bf0
e4cf33acf20ca202
e01bf3f8d530ea14
00dddcf21b0bf7df
f0ff040bc7043b27
b8e929d01cbee3f7
fe28fee210142119
06db10cdec080afc
1bfe0803e0162c0c
2af9e1e511ff0b06
00fc271afcf40bda
11cc34f60d270503
14fcd82cee1ceddc
cfeb10ed0aea0cf3
22ffcddec2c3090e
191704f2e5eedeea
21461e2cfb210f3e
e5ce2ba9f3f5a7f3
f122ff02ce2dfbfc
e8dddcfe1903e1db
ffe5fc07c3fa3627
181bd5c10600020d
ee000226af09070b
c4da15d002260216
12401b0bedf43e02
f0b9fefae7e9f41e
191fcff6fcfc1de7
e7f75f001d25fcdd
1215ccf3e80de6f6
e5eff2e232e1a8e7
d7090c131ffe3209
13f510bcfff1170a
1931f615dc0b0b1d
f811f9de21feeff3
2023f220f50437ec
18f112dc53b91abe
04ee31e0112e514f
0e0ac5aee9f10e20
f303f617cd030315
c1ca2cd20537ee13
0c2a19eed9f62b07
04e4dddc1defe80d
07f2d20a2a0112c8
f2c5e9e94f0cfbf8
f944eb14e62900f9
d4ef3316bf030005
11f4eb15db4f351d
09df0add120ae0f4
f129d91fd40b43df
c3fc39dbffffe201
f810d736d1e505ef
21d3f0fde405f3f3
52043326f41305d7
f4dbfbfff9f100e1
0f2417face0bfc60
e5e5f0bb26d70da5
f6cc1c07e215eefb
05eed9e30524e703
f1d8d70d1ee928cc
fdb4eaf64002100f
ec3a0323e736fa15
e6d31f021d2d39f1
dff3dde9f8070f14
e9cfeed936e2d5bb
2512d6f7f059f757
fd08d1da03f2ffe1
04ff2036e5d80ad0
c8fc35e91ee0e219
20f1fe2d20302006
02142c0c3be7c324
ef03272eeb20050d
edab05e42205dbfb
124c0a3f0a11e6fb
03041f173422e006
182a0f3dfe042123
1ade2bfa27d3d43a
023bed0cd60726ff
f8e424f8212919ea
cfffddf2f608080f
ece6e2ec3ce4d6cd
2604e9f2fb40fc51
d6db1bf60218b3d7
180f3715082d3209
17fde80b26f927eb
0efd0e10ce02f408
ebfc13002fda10f3
3b291ae7f80633f8
ddc828da462ecb4e
bdf0de57e1191502
03d406dd14f411fc
d816e311f13918f1
05e5f1b0000200f2
0f01f7360aec2cf1
ecde29f12100fee1
2c1912fc1a110306
05e646d6e903e1d7
1b1400dda61801ff
d6ea21fdfc2cc3fb
09222a1c183d3d07
26f5e014350514ed
20f9f413e50aff03
c9c239e01af4f7e1
f727e2f210ff1234
fdf6d7e308f9d3ff
083a0449cdea0700
21193dd3f319df28
fc2cd903ee0509f4
bbd6d7dcfed2f410
d1130f30042f0af3
f7170f1be7d20ab3
f715df43de261bfc
3322e9f6211cf6ff
1f2a0530ee04e8da
9beef75910f9dde2
28ddf700c0f32710
fef515e81bd4dcdd
ff14f411110f2a1a
d9d535e1220006fb
fe24cffb0efe1f2e
03e8e0d90c02ef0d
2538f453cff009f9
ec01f8dd2ad404e8
d404e90e1f0e3ef6
52e92912d3f7f008
2703e4e7fd2a1827
ccdf18f620f4f711
f3ddd31adf023a11
fac00cfb21dae5d2
3d400719fd240b07
fcbbc2e108eee300
32fcde54cd1c1f0b
00f713e527f51a49
10f0213cd4e1f50f
150cf30efe1fedf5
142e1a2bd517f5ed
d4fb25eedb20a901
1d441528d417170e
e2f7e6e72cde06f0
e2f80310fd143b0b
35ed2016cdf10118
2710ece7fe1f191f
d5c5b6e5100c2109
0b1ef118ebf40c15
dde40fe44ae6c1eb
dc34eb12e0f9f6ea
f1eddac419e0f518
501ffef0e03c181d
f404fe120e1b0a27
14f4e515f3dc57fe
eecaf5fa2502e5fc
090f072a230d0b58
dc121222fc26d2ff
e5d7c6310216fa02
07ea2d011aa7bd09
f1f8e74ac8113fcc
f31f0106150415ec
ef1307e7212afcf6
cbb4c2f804ee0801
2014ff07f2090b10
d2f221ed30ebc2f7
db38f30ee2f8f1e4
f8f710ae200ecc14
f5251626041b1ece
42111fc705ece015
2ff7f136f406351f
55ed1adaf908ee10
0b380ffce220f6e9
beaa12fc1dd6dbd8
f5fb22e1eb1d02fc
010602e900c2fed8
fd183f56cd060f02
ce060605ee2ceffb
3edefefadb1b24dc
01ffeaf4ecf7f6b9
fd0beb300d19fd1c
f0fd43c733d4f414
2f23fb08e7cf1dee
fefd1ecb2105d91a
ef2a062c031227d9
370b2fd2f1d5f020
3700f412f3091f18
0be7fbb9ddce0509
ef05e9e60f123613
fbf303f143350e23
3a1d06e7d5373afd
d9cef7bc281805e1
162e331ff41a1f31
eade08db3af2d5f8
f4f21e10de22f917
b425fbe123e33423
2913e6facef926e0
191ffe02e4eae921
f519fc2ee6111e0c
2cde0ae80af4eb26
0e1fea293807131d
baf8151201f7f5dd
0df8fe08cd322002
10f9f2cadfc2f4e9
f602dfe41c04300c
f5e012f453212122
301613e3e53d3e08
d9f515dcfcc2f2df
3813151cdfef2adb
1cd4dbfed2d21c01
36efcef4cdf82efb
1c0302e134f9f00d
fa030c3fdded070e
f41125fa0cf5e71d
050f20d2e1fd4a1e
dccbeaed1d20d907
27210a28ae044630
c91dde08fbe20d1f
e61b002ae6241b04
11b513e514f80f0d
d63218302019f3d5
eefa24ff1bfbe728
36ffd06622432c27
def40ee4f8daf7d5
350522fdd7e81ed4
12cac6f5d3f1feec
29ced70be00225f2
1decf10057cc10f0
eb18232beb3f0dd1
0224e7fe36e8ce00
e80cfb25df01f6cb
f0f8de03fa1204fc
381c0f50130df92b
0f3109eb22e422cb
fb09f01dcd47572d
dbe620ea03f209fd
2938dde2f32b2409
0c04edeb0403e617
1ade16210ffef220
d6d5fc0c150cc2ee
423ffe07e50600d3
e5d8dfcc3b010c2c
1301db1a090c24f3
f6ea03f030d01be0
032d3133fc3115c8
f62cef1226dde1fa
e0fcf615cff810d5
0f21e4f305f6f90e
e60a1112e806441f
e1a90b0103a4b8de
3b0809ecd7c90ae7
d5c80bec4c2cf823
fbc8721e0d401f11
1206f8db30f6d2ff
11190201051b3731
e506f7deeee3d5fe
3f3af10b2f18ff0b
06be3dd728ebea0a
fd0e44f1fafb0924
f8073af102cff70e
15f5e926dcf3ebe3
0fd920d500e1f7f6
eb01e415e2280be1
f713e9ed23e90214
0c0d0819ebfc2e12
d1c606e1ff99d6dc
2a2003f1e0df15e2
ffdeddb737facff0
e915313bd2200f06
f7e7d3f616f70500
16210f11ee04d9e7
ef9df2da1c1cb6e8
25dfe5310d0c25e3
f61523caf4e60c13
dcff131ef4e22cec
e7ec1019ec06edec
0fe9080d0f473ccb
d6e0f826271ee911
1847fd29fd1b24ea
ceec4cc62901f20e
07f4f4e8fbf0080b
cc1121e0fbb941fa
090624061a291435
e9cdf2c937f8d8f9
0212262adb211b06
e8eab7fb16f1f5f8
240907fef7f7e4e6
ce17f9e21ed0d4f5
0e15d50b00f2271c
1be532e70fe1a220
2bf3ef15e927f337
da030eefce1bf2e2
f90841deeb29dcf7
09ef22d31b09ddf7
0a03f61b1216231b
27fcced223dfca2b
132d7516010d0df3
09e718ec3119e915
2923fe4e231c2af6
c4e220da1cfb3318
01f8c803d40b16ee
05f2e6fa05f0da1f
252e170df8f93311
d840f2e20dd4d2f8
2322e1060efb221b
20e33eec0be7a932
29f9e901f232f128
051c2024e6000123
2515d20dbb55300d
eaeef419f5db0f28
0323dd0ce4e02f01
e2fdded1eb1dd9dd
0e14ff25eb240c19
e208ffef3801fd09
07f00b18d90bf81a
18df55eadae80ae0
e14507fc01cffff0
f4f1d4be110cd821
1300d90cf03914bc
c9f7c6e2fdfce1e6
32351b27ccee3806
1304cff7ebdcdb01
3add1111dd1b25f7
fd191a2ef0fc011e
2721f70ed7552c16
00eff816fad80519
e913e01be9d639f5
d0e316c520eee9fc
df2804eff31f010f
f113c83d2511e1d6
0cf1d60efaf349fd
ce05e0f410fce1f4
021716f9d5e8320e
de11e2da2addead7
d3190225104cf4de
e1f600ef10cbf802
f72ef128004156f3
fcef05f313db19ee
170afafd07dff5ea
08c1d18013ddc71b
25cf0a1de10533ef
b6e33bf5d3f8f61e
2efbf01aef0b1001
d9f21fc62cebf9e8
d43b1213e823df1d
0822c33a3313d3d0
2a04d804f70248fe
f1101fc312b6e3e3
4606e311e3ff1ed4
e4d417ed211fd1d8
3c22172fe62718f2
f2ebfa132febfa05
1c31d62d0927f8d2
e8ebc6ed03f8e1de
19ec0207f5fe4939
e51507f110d0f220
ea0cd938e6be3114
0ad5b6b2d1f3ff32
19ea081d0d12f5c0
32c81528ed1ae51b
2d01e9f1db20281a
fdcdcd1222d212db
1fe81224dd2807ff
e92323c00da80803
5c00eff5dff308dd
f0dd11df2802d9d1
43260933ea1410e0
e9120abf32ea0205
15d6ea30190835eb
f108e2f925d80ae6
063ddae4ef180203
0ddeeafcf1dbefd7
0ed0d2f112251c1a
e2abc2eb2e0aba1d
39e62eeb0dea23d3
f7ed33b61ffed612
1e02040adaf411ce
c323d2ef0e17b5e1
412127cdf13c3a2a
f2e80be31404fe31
351f304bee1f0204
fce314d6d706f628
ff02eefb0c38eaf8
ef080dd41deaf50b
0fdd023ef3124bd9
ee00f5f716d70a06
072ed5e7f30f0af0
fad7f7e5e122dcec
18390bee02310cfe
3cbb09f107f5044b
ee15392ed2031830
daffeaf812d5fbc6
3203f217da34fcf4
d60ce90106f0fc10
5500d145f3003b0e
0011eafc29d9f4e3
ede30e24f8160ec8
f32a273a12f40e0e
fe150e35cd2626e7
cbf011e1f0cecbea
f501c71f05f13df0
bb0fb0ffe8020d2a
0d04181bf02706fe
fde4f7f0d227d5dd
0531fae7fc361af1
41b814061702f254
fc17302bddf31830
d2f72ae311e0dff7
3cfae50fba101ee9
031702eb05dcde34
5ce7112acf0d49ec
e0e5bbbcd02619f9
f0fdf6280712d1ff
d513ebe6e8f2cc32
090a1f0dd91a00e4
0503cf2de1e3d9dd
fa24d8e719070c0b
01cdeee9feb2d92f
44090f20eace1a05
cc1503ef3dd51006
221eed2bd3ec1320
13efedc818d0deff
da13021e0f39f3f7
e6dc1dd118edc7f8
2ef0fa15bee618ed
0813060616e9de4e
50dfff3cdb0d33e6
e0d2e7cc0300ed10
13ff07382218f606
06edf4fc17ddae1d
170efb2fdf57dfee
a1d1ee122606de09
f2dd17024cfefc0c
f00a02eb1dd4d5c6
3e0a010cc4ea3fcf
16e7e0d04bd80eff
efece6fcd6fc0e27
dbdc15d2cff5f100
1118ea1fff170810
c2d0f3110ee6c314
00e5fb1f07fa0ed9
f330ededff100638
d1054326f4fc2804
d7acdfcbfd06d905
000ff8313427f4de
eaf1d5d71dcebc1d
0e0ef422ea62dcf7
e418f7c840ee140a
172adef6f01027e7
e01adcdbebdaf007
21284a1bfc1412e9
eeeb02e5eccc0f0b
3003f64c0bd30bc0
00e7e89b2f0f153d
10d5ec15054837e6
ea1b242123f913fb
0417f9ca302024fd
ffecd1ea1febc40e
09f6e11c031d133c
20f60e11ce160116
0f04122fd435e50d
e2f4e7d72bf204dc
4a1bf924dc0f5f0c
f309e7d748e70e22
0421e907e80344df
df19d5ceebded80f
21255002f30c13f7
d8fd0ae71eb1ee29
eff9d40beff019d7
08e717d12ad30c06
0f18ff57d813fe0d
dad3e52f0d32ea17
f90310dfcd214015
caeb0fe8ff0113d2
1c19fe1832ee0a1c
d7f219ce35d6be0d
23fe131c15120af0
0e05cee001cc0311
4f01181207161e10
0824eefa15e8132f
27380d4337e72bc8
033902ffdaf3f005
030715f61e36ff12
deed18df20afe72c
f205d105cbde1bc8
fcfe09c443b7ef0b
05120740eb0ae80e
e3ccc5ffffddf8e7
0d32fe2ee62a28fc
c925fa1bf1e5e724
d2e024dcc41c0e35
27ddffeb3218fd1f
0801d5101612f416
1df5fb00fadc1331
07f715d5f91bf30f
b90ff00d0402d03f
12d1fc15161e2e3a
caf009b8f8fffe1b
19fee20202de2113
0e0013b918c5dc2e
190c2823fd3afa13
d9d4f1e7faff19db
04241c2a16211ad2
cdb8c30702e5e7f5
fb2ef83df4364200
d71ff321040ee71f
f0e42ed9c4200627
f1e1eb100729d80e
17f11e20f8003df0
eb40f5c6b4080cdd
1509a30cca2219f1
03ddf7102c14d728
3be9ee43db4331e9
dde9e9ed04e80040
ea2e010c161ff208
01fb0c060cc20611
462bef13012005fe
d403f3e7e9dce722
01aaea10e40418b5
ddf8fdec05e7fbf3
32111a2810d91043
e9e8e701f7f5d007
fb236b3bd42ddf05
dbcedbf61a1fdf21
0ef92c27eb011aed
ef2602f3b50512dd
ef0dac0dc420110e
deeff5ec0ae3bf06
0c091ef203420acc
e41ebfedf1eb0a3a
334a00022e3700fa
eb33fb63f4c6db1d
fd0ff320ddffe610
20150a0e0ddff2ee
1d05232801f62103
c9f00ef80df90421
24131429b8e30b01
1bfc11b707eae924
0405f929142201eb
d6e10cf60503f103
01ea3054ed21fdd1
0ffcec0fefdac7f9
331ee80af9df581a
c8fe1ff4fcdfc7e3
0a0c14e9ff3018d9
f629b6dff4f50831
1f53f81226470505
1ffa3a2c19db0e0e
17092e2bf5350bff
0bf307e8f605032d
e85900f40e1a32e4
05ffecac15f6cdf9
0e010c16d9052e20
00fee2bf320ca5fa
3f01f909dd2402f4
e6e6d3f108d9192e
23fcfde8f92f40f6
ff28d406ea170de9
0d011517e4f7e92d
e0e2d5dc0fb62a37
3ef9e5e533f229f6
c653f7c116daf408
471e272012fbd31a
09fc332518cbfbf7
23000e23f23c23f2
2ef906ecec0cfa39
f42316f1ff1431cf
e8cbfef607fb0818
ff3e1f18ec112de8
e50cff0510c5e13d
502a20ff01fb0c25
eb21e3bdd80becff
200e0f19ef20f8f5
0502ebfc1b08bbff
0fc520eb25110fe8
becde8bfe8c6dc20
61d50f32edfaf1de
10e7f5c9e5e8cabb
0fe9c81cfe111d21
03fbdef1fd0a2301
1de118cfb517f302
07de16ff21c3ba21
edf203df232e1be3
eed10df6f8ed0018
ff2a2d1f09fc29e2
f11b040f14b4f73e
5e43300709f70f2a
0321d0e4dae7f5d5
32b4320015ff10ff
10dbffde21ba0d0e
0aececfb022b10d7
fefb1210f1ead401
301e4cfcfaf608ee
f409ecc0f6f2e017
5c421cefd4f8441d
f820f9e426bdd3f3
2c000930e1e423cc
f0e6fb11f4051f30
2de30020ec3007d5
100deef7050e282f
201deb28200328cf
fff90d1719e1c113
2a45ea0b1054f820
031edeecd5f507e3
23ba41da2ffd18f0
0cdafde316bc0819
f3f90c01033011e0
0b16011809eee2fb
05460c12ddfb0708
e618f3fffa06e047
ee1a1410021fe207
d915e70b04d5053a
24ef0df42902f8cd
12e0de1216d709ff
15250714c82e1ee8
df1c0efc07d303fa
3d2401ee061531d6
2818d6db2a25bf29
0b111fe62a1debfe
03e0e7cbeef31c04
e90d2d383dfd0ceb
ac1c0fd913d39ef1
3cd71d0ef9f8113e
0e151207f6eeeafd
f134fa24defb0e0a
d30a00051013be43
0d230b09f323e306
ef0ff3051ff4ff23
e7f0d9f4022d4ae5
e5f8e6ef3109c220
2b12340efd3f30f1
d20122cdd2fd0606
4002e45210362505
f6f3db0a1d1df404
43e701f0f70419df
dfd4cbe012acfed3
0cd9103c282b1f1e
f62cc21df538dd14
f2042fef0723f3db
d32bccbcfcf5046b
4348f2211324f30c
21f011d2dbcdfe26
d7f90d21e415fc0e
fb03f01514e10935
e6f6e7ec09304de7
f1fdf6023d0edb19
26282a02083737ee
eceef1eeed14e0fc
06e33d020334f6f6
1e2ffdf20ee809f0
07f02a28c027370d
f0fafbddf2fa1dfa
3638dffeec0f37d8
fef4fce9da01f000
0aec135bd9e7efc7
0a019dd428d4e9ed
12f0edf7062229fa
c7ede8e6dee3fde9
201752eacfede6da
0bf021c7f2fef32a
41042cdd36031d09
e0052c0db6d1e12c
2e1fe4d7df051ed6
f100e8f3f0fde7ff
0ce73308002410f8
1933faf40eddf1df
0bdf3321d9293a1a
1e03fac137dff808
0cea1108f318ead9
dd0ff7dcd8fae21b
0818211adeff3530
1c26c6c4cfe4e534
170812073b170f02
f9fdd7f00dd3052b
33cde1f4d11d22ff
f2e93511fed0e302
d81cfb0a15d701fb
c0fbeed9e9dec810
2df224d8ed07eaf2
e6c5d2042be42ceb
14140cd72a1011cd
dfe410dd3de0d828
29ec0706f82527f6
10f5f7d22cf8eb16
01e91b1feb0edfce
eb00f2dcebeaca14
03034137f6e81b1e
e2dc17e21b9203e4
1fdc25371237f5f4
ff02d1d84fe8dd2b
1b06030b25132208
b90dfeec17ccff08
f1dd25153fdd18f0
c51005cbb4e5d020
1506cfe701fdfee5
d619eaf501f5fb02
cefcf235dff608e6
c4ef02c1201ffdf6
21cc5fe212391ace
c3eeb9080ae91a29
1905211ffd3328e7
14ddfff7ede8fafb
17010ef5e0fe03ef
f3c70cdb249a15ef
1ef03a410134f2ed
12f7f6d23b09e332
ff14ff2418130dfd
f501e8eb07dad6e0
2d08dd2eaf1c2038
da150111edd0ea0d
4a29220bfd0319e8
29cbe1f320141122
f314f1e119270b14
014315cfbf0cf221
1bff1a121be71307
f9030bda14d10525
335411120bfc06f7
e2e6d6e201fffaf0
21f91a21044426e6
df20b8caf90a1b4e
fffc30ea32302aeb
cc1cdcf8f006ddf1
341ff815c933e9db
f2fae3010dd2d4f3
21ffd82fd9173430
dc13061cfacee429
4f1310f3fc0a18d5
0815fed509d20e02
fbaf06d014f212e5
d4f1d5e619dffa0e
37233504072c33fb
05f2f0f721dbfadf
23d61d18bdf5c029
24feee0a01f0aa0a
faee2007db55091c
f33aeebfcf9fe62c
30181d0127dc0ecb
bef3ebe505190f38
200fbd0411150207
a8e00214e514ec1a
0df50510e4d922e8
f6d3fdde18baff64
12e9020b25031b2a
f80de7e6f6d815f5
f7af0ed503f125ee
d1ffe2d50fd2051f
1f2f38001a332f07
0f3fca090ee5f13f
08da2c3a1e2b11e1
ce0cd805eee7d711
32d8f2010e0b1b0a
c2e4e506e61ae327
ef34362afe16f7eb
fbe3d5d62adef105
2b3841fff51927ed
f2350c2cd3d8d725
2aee1d15dffb05c9
dae325f9c9a70af8
ff09db13e524460e
250a08c72af62def
11fe3710041fe8e1
ea0a05ecd100d3f9
fc083932ff040c12
0d38cf021105f145
00c43d361d21fde6
d203df22f9f7db07
35db07050f080908
f902d5d4eac6cb0c
e613e8fd23df0bda
02fd1b02f6d5d811
0f212df4151f3c00
fe0af6e3d6cd160c
3ce1282dfe012c1c
25b7e612151403f0
27000bd61f2523e0
edf6ecf608c1c210
11071b2dcb062bfb
f22823f005f1e8f3
5ee44139e616d3bf
c006f30dcf130dfb
121d0921eaf701e9
ca5612e521f20e06
f000260700490bed
09eee3d4f7c8da1e
f619e5f315e907d0
09f90b0c04cdcc10
0436350c151f2bef
01d7fcd81f00e722
ff0916051d1df017
fd19c9fc0ecfe6f3
f2fbd907010f36ed
30f8a221d43ee601
3cd022f7f70e03f2
e0f7f6c9d58bf710
05e21200f6ff3be8
e5fdebf2fbbb0af7
112123d11ae3fedd
ed05d4f9010bf31d
43f00bd1ee2dc90b
f1f011d0d1fdd73a
22d4e5220bf441e3
d81308c23bebe828
060efb161728f5f4
f3d005cd1efff516
28112807101bf81f
fa20d50d14c8dd15
f20bf217d9222be4
e6e9060c10ed15e7
26f9e9ea51bf4fd0
de0c05fbd7e9b206
041af6f60111fae0
ebecf6be35e9df09
fada24041904fa27
0207ffd401b71af1
0b361f07dd20f602
f1facfb6ec18e026
1ef24205f22e00d3
eb25ddda03dce32f
130cd0fa09fd19f5
ac2fed0610f0cb21
37121cede0f900c8
1613e818edacf915
f2f34913e9efd2ed
e6d5051b03e916db
27e7f1d763dc59d4
d10cebe8c7f1d605
ff0709d8011cfcf3
d2fca9b5f6e7301d
ff000dffdbf721dd
e403f1df0df0b51e
ffeb152a01fc0cd8
ca010dfaa121e500
32fa13f60e4afa9f
072e22ff1cdc26e8
28e653ef0814e5df
2210ce08d4d90bea
1af7fb172630fa11
fdfb24e1db10f429
39f2d9f8ec1a3113
1214daf516e40627
63f130d1f61811e6
f92104081eeacb08
f3060f18f90c20ed
d8e9b9b7dde2373c
05fa0802ddec21de
e1f5f0ee0bf9c010
ffed123906f716ce
1120dc0dfb1d10f3
16c4f305f5f8eedb
0b0ae5e9d9e7ea08
ec2038d7e1152503
d0e811d2ecf4a33d
1bec172409041e10
f238ae0beb0b1720
04e221ece629f9d7
f5ddb4dde5c0ed34
0905e80c01f724bb
ca15dbf503ae20fa
302ec919190bd9e0
e1170e1beeddc212
0ffa130ff4061618
e319d3fc09e42d0e
1a22ef292023e711
1a23c7fbdb2f0406
1ed5fcebe7ffe5ee
31eddfe5d3000bf5
ff223cd9ee0c25fd
09f7b1f4e3eef019
0f021f041814fbc5
a61601f414ece626
de0c0d11150118d3
c6121129d900231f
f3f3e91b1243ea0c
e11ef3d4e3c1210b
e3f9cd02022afcf7
c32fa622ebbaed29
e5204c290afc3fe8
e40bfbfe08ee03f6
0ae830fd0b2fe917
f8cbd3eef4fbe4ed
4519f7f5f5ec0315
c60e2cce2009f5fc
2f081efb09fcfdb0
0df8c1f1dae9e728
fafb18161d1a00de
981e0ced0de8f405
cf15171423f121ea
ebc9bae114edee22
f0eb0f020129fefa
c128e632e7efef13
f9f6f02426f039ca
dc1bf4b5ecea04de
14f409ec271331c3
f032a3f10fe52309
f9fd29f9fe0de914
1d2c0fb8c419cb1d
34c005f8f10f37d3
e1f1120f10cb1029
fef40bfa1236f92d
060119fb44f9fc26
243d27ff1404fffe
d2e0b1d9fad40e19
f9ef210e1220e7d8
f5b8acf2fff42a1b
ebe9fe00f82100fe
bd31e11fdcfbe110
19def70e2ae53fd2
ef22221a1debd31d
fff9f2e91f0902f7
ccdff1f21c04cf24
18f21e223a3c3524
0f0cc9ee0e1403f6
01d3241d010508d5
cff0eef2dffaab3d
f802eec0fd21eadf
f303eefed6f71b08
304a32300e15fcdb
2d32f0e5f8ea1f0f
1cdf0c26433903e9
f62b01f712f70cd3
ebe12025011ee5eb
bbee07fd11dff918
55243b13df11dff9
ff242a0236f4d10d
d1f9d90015090ffd
dbddf3020ef7c424
19fe1d06303b2728
d913eed90acd0522
4501fe16fb01fff7
2908ef23f004dbe1
28f5ec2e0618e22b
c40ff208d423f631
33d11202ed232bf3
f4f00100d9eed244
350a41f20c2fdc0f
f0e8e2f1fdda01f0
04dc2b0f093f1fce
e835cdf3f0dbf6f1
0d1d07171de0e2be
03e1b3f2f304db20
e01708f4e4fbf7c2
240af51dfffa0005
dade08f3f7103719
bd1deed310cafc3c
4dfa0624f106fffc
3008f5120cf5e1e7
41ddef3b0b26d120
0314051b0208fc42
6b3915f3241f2edb
ecc8d2f201e8e144
2be0281105e913d3
3be1ef27fafa1cf9
0ac61216fa23ffe5
f438cef5e4e7fc1c
25271204f4ea14f8
e84312b822cbf304
2fe4ff212df4e700
d10dce02f7d406f6
16e80c240deceef7
ee14fed9f00ae7e2
f6fe33eff4ea31e8
1306e2f2ff9cef3b
1de0faf11a1bfef1
f608032df3ee0c48
553924f3152119e7
eacedbe6f5d5dd39
25e01f2010fa17d9
ba41cef312dbf127
25f1215df21d12fc
13190c1909eff32d
d8d41bfb140ae0e3
ed2fd5fd0feb1208
da2734fe0d153cee
dfeb02da07e0e803
f9d7f409163e070c
f8d9bd290433f314
33f3fdf6f5e1f608
d92412c4efee0619
39110ff04319ecb8
0422ec1ce637f42a
18f5f0c3092321e9
e1f8c1f400cb304c
3b2cf52e0b4d1409
c84bccf511d3e530
1eee3157f4122706
2c270f1c0deef90c
eddc08f81a07e7ef
1ef4cb13e8f1e918
0cfbfceb182cf4f1
dc1bf4f8d3123073
14faed251f1d0801
ea0ff3f7ee31ec11
0c1bfa2b3037fdea
d93bcce2fae7ea1a
27df31f2061c0b06
c306ed0761da170f
24fb0408f00412f3
18f9d6e2fedd02f9
1ec4ede707152bf1
db0445ebe81de221
1b2729f1ef7afb0a
0df212f3e212f911
01ea3ef918dfe30c
0ae4dc05cbf3da0e
f7070fcd271bf6fe
e224fef9ed062a66
15f0fa2f331601f0
e004c51a01040ff5
25f32ec0113c2ee8
182ff7df1afd100e
05fd3fedea001212
0719ecf00b0cf856
e5ca100e1f10f69a
e743ea07d2cbdb3a
07f7d50b06e94bd7
d427adddf6c12bd3
09f10509e630ede2
f806e0cfe8bee31d
08fc2f0b382b33d2
d0ff0bb7f6ed2113
160518dfeffc00fe
d9d3fde4be080f0b
06fd0403d904002f
d606d71a09eb0d11
2fe319b90c302ed5
1330f5cf2714250a
14fa36dbf3031222
012008f9bb96e153
2b28e50927ed06fe
ff14f1d7fae42820
4bfa17ef330010dc
12dde1fc2ae8e51f
14d64bf9f05102dd
dbfcd0cde8bde913
12e03a0ed1fff9c5
e814f8f82cc90ff2
130c362b100cf602
09fa2112e8250517
28e00fd8081611ba
c505fc3e1af6f717
180212224412e601
2c2beae3e607daf1
0dc41f09071501fd
f42a0eefc0a1da67
1c1bf3101cdc090e
211600ceece11605
370e0b060ef619db
fbf218db1cfde9ec
3701c80bf2faffbd
f7f2bce4f503e40e
1ff733ad1e1808c6
ec23f51cefc43517
03fcde08f2110ef8
dcfbdbfcf3083635
142de90f0b0806eb
fa32e6f1fbcfec11
10c54bfee2d0ecf5
e23afffde70cedfe
29d51af3262ef4e2
1f2cd9ded6e60c09
1efa19202b1d24e0
30e3dbf1f8e9e12d
21ef5cf3fb5151fd
030819e622fcf8e6
4109cd0efd0004c0
f7eacadeea0e0811
29100dc11f270aef
0029eae1bedf1d0e
28021a2016110af4
e653e3fbe706feea
28ff2ddff3fc0adb
16f514d41de50610
d5f4e8f4ddef13ec
cf0007daf509ed2c
f7f41312056516d9
1922c71f1405fef6
3fef20f1f81ff5ee
e3dd011cc9cb332c
26273315200808fd
d6180f350ffae71d
1c4526d81af41b33
f336ce0dd4c8fd0f
07e8422af924fdba
172beae5b5d23e0f
1eff0f2e0d0b0df3
db4ddb00ec1606f6
12f718eeeffd07d5
e6051736d61df831
e4150122f33c0002
aaeee8f305f50af4
29d81717291dcea6
1603d806e7c9344f
04f802fdcef7f2e6
e0c4e51ecffb131b
2afa3d13fc0ef9de
161bbefa0618ebf9
2f02ee40fb22540d
de17e2daedeb06fb
d1daf005d32501e2
e41fe71becccf80e
29d539332e120703
ce47f1f2c90cd40f
e3f53307251de1e7
f8fd1a30d502f917
e00b0e16f7421aeb
c1f8fbff0cf10def
2adb220a3323dbae
e306f40118f7ce0d
4ff80803273e13ec
d8dff5030fc7e130
31fe05cc0415a703
ebe7c42ad6d41b2e
d8e2050b0c031118
c85ad4e2ffeef0f2
0ef11a062429dce5
f0f9e919dbdcff07
080605f800caf8e0
fe1304e1fbfa084a
eff72fdf2323bfec
fa4b08e7fef8da33
edeb2837f2281eee
faf4ed14b60ed30c
f2f02a11de14d4ef
daeaee0c24f1e00e
4de3ff1e214b1ffc
d8dfddfe08c9f738
4cf207ad0b11c927
ee161f0cc3a2ca0c
0a2e0cd23714d9c7
f21a10d1e202fa22
103030330a24fe09
f3f7c534eb031404
2ffc260df111e7e6
fbfad8fb39fe1ce6
f008eff9fcf9fce9
cf13e90ee5001714
43b84738170bd4d6
d0bdf40be4d3be21
ecf5141407fbeec8
050001e403edd1f9
0d9117f4082ff4fe
f849c5f2e201d125
f8022e0f19b73dc5
e6052204c4b7d30b
25240ab51e22eed7
02300ae4d6010013
181e1b3202260012
e637ca1beafaf610
e904c1f9fee800eb
e00be106ddac0801
e91826f82d33e502
cef0bed0c7e90439
25c300200a08f906
d020db39e8cd1a09
fdf226050e0b09f6
2f2fc8f0dc01362e
f9f80826593dddd4
e9f30010221020d2
03d8c7e319061307
021aeb060eeed534
27ef18c6d9000ece
ad2dbe08fa02df1d
020b102a1a131a0a
fb2cd50af1e80b11
faf2bb0500fdfbda
dafdce0ae7c6dcf8
ea1425f42119e1f6
263a1de9e9ce12fb
1ef6ffe51d211800
edfcdf17eff0ea31
11230c113a0fcd01
e7f70e13dff3ee21
3a1541fe0907f9d8
f923dfd54ec92865
23e705e1101d00f9
ec15e136ed1101e2
3d1238e8e11336fc
1017d0f2f2381033
20061d11131d2afd
d838dafae4d6f92d
0bc9f413471b2fd5
cf15dedadeecf1fe
cf1231eff5ebe3eb
371e28f8f1befd0c
26ee0de63718fc11
fbf8da01eef7fd24
180f12092a16cbfe
011f17f835bded12
30daf305080b0e14
c04ad5d401f91314
1d0be0e1191712d4
c70c1c1cdccefb09
54011c1b16e0eebe
091602f704e6f9ce
221c2bf0f3e9dbf6
150dcfc32bd5f813
13d0041021e201e6
01210d0df0dafd27
c9390dcb5a15edd2
e32baf0ede140bed
0ddc4307361027fd
10f1cb09ec0cfe62
ebf10b0a0ce8f5d7
0e3221f61cb5fd1d
15ca0d0206081718
c833ecf502f61511
17fefed8241027e2
f4023ad034d90eea
0f0632c2d90ff7b6
f1f5ddecd60afff4
26e124051b05cb1d
da05052607f3faf7
21e81d0a252cfcf7
f0f1c6f3cce0e90d
ef27fa06093e04c0
ee20e92fbae3e32a
25aa0bfb0f181be3
d101d6fd0626e638
f6f254f0f81cde09
f10d15d829fcef2c
0afdff16fb0219e1
c634f5f2e4e6f905
9bde24da45eee5cb
f81326f42ad325fd
fa1135d3cc1ff8bd
e905ddeed407f6ed
2af2280022f3d825
becdf4e5c4fa00e8
eff8360306241ac0
0835cef6f4e9e42a
3e02ebf0161a07ea
0103fc1f0900f5f2
1dfd44e921040ee6
e82fbed304cf05e9
f61a3601011c0b13
b929de0cf8d3e40e
cbde16e233b723c3
dd52edf4ff124033
fcc30b1a1e2108d0
e6fa081ef0d1ee03
271efef3f0fbd9f7
ebf5c3f6a3f3081c
e6fa0cf90cfdc9f5
d1cc02e0dd0501e0
ed070c02011d36b7
fb2fd0f805e3d830
2108f1fc181501f8
f03a14edccb6fc07
0ac4432d2f19e90c
0e0b0e121eea0302
fcfa19f71bf72af2
e3111b0bed261c0a
2fe229def209f002
b5fb06f5fad2f835
44c911ddf7082c0e
07f4bcb1f9d1d30c
ead62c041f17f711
e2f6e42ede122d14
003a35dd1c21d408
e7f8f0dad7d9de44
23e526ef2d1802a2
191ad011f4f3033b
1dfff5eaefb416d8
fa3d18f1bdc90603
15d3481e2e1df2ff
151524172bf3f3fb
f1fd22fa15e70fdf
ccc3e004dcf70f2a
fddc1a051e2ab2f8
b42ae52108ea2c4d
0b1810c8dd1018e3
b5f9f612d6faee27
f1d9f02b23faf0dd
f017e4eee6e1e814
fed13615e7fc0bd1
e750e809ede7181f
fbef42ede701f410
1bf4db14f1fbb12c
f0e425e818df20cc
f32516cc19e410fb
bdf5e2e546fef5d3
f3eb13ede6eddee1
38e4360b1111f936
cac5f1fed6f8261a
05d011082731baf8
b926f1200bf32f3e
0f181ac2ef1a21eb
f81cc2e0e90a2ee6
29e72d140ef8f0cf
13e9e3e0fbed23ff
fec311d6eaecc4f0
e144ebed0ce2ee48
f8f604052703f200
bcff2bfcfbfce421
ddea273a0207dde3
0c33ea1713b7eddb
f10425ce2032f005
a1fbda0fd702cf32
0bf9fbda2204cbfc
030cd014eb1f020d
2cd81bca3bebfbd8
f32016f0e2d7d10d
04fe10f0111824cf
0217abecec1428d9
0dfb102214f7f2d3
1af4cbe5f4e8131d
e0b115fbdffecb03
ff30dcfb9f140825
1bf42de13d12e210
f11a4d48fb020705
eb01df10332bdfd3
b62ace0fda302151
c619fdf2edf1f314
0610f00230f7f342
0a0234d70b0e02f4
d32dcbdee8d31c1a
2f1f2211c4ef10e8
2103dadf07e8c715
f1afdcd93400da13
d341f4f3f4ede80e
f2fe2fe81b13010e
020de1eeceddf71d
28f75606e241e7f0
f534e801ae130621
1dec2ef3452ddc05
e4173e3af7080a15
f600e1f91a2ffdd1
d416c2ee1e050555
eff52de3f9082c31
d912d4d9edea2629
31250416eed6eabe
f0e193dafdff0fd6
c1f80c1b02f3eadc
f13efc19ccf9f726
1eb00e042de2f4f1
0e12fb120ef4eb16
05f8e8b8f330f30d
40f5c22ccb08f415
2911f6e4340b08e7
ec0d34fac8e6f23e
0cf0e2f119fedbf2
0735dc01f0af071a
feeb39081cf205df
c013d8ec030a0b4a
eae226e6fa1c2b16
b218d4e7f0fe0a16
340ef51ce6d1cfc0
07d9c60feaf4f02e
f400f4e0d21ee7ee
f30ee1ecd52f181b
0bd42d001631fee7
ed261008f603200e
dc0416f42d06e100
fa1be435f1d51647
e1fa451f0e4414e8
d90a090f3311f4f4
23de00b22840eb07
8049fb0fcf23fa0d
f5ad11f4360506fb
f8f6e2060a08e3de
1c1713291923f3cf
0e24fbf8f4f01613
03f005f623d907bb
09e4c907dc05f72d
f0ee01eae513eef7
0320e2dccd17232c
fef013ea1a23f6f1
f0feed3ceb1cef22
f6f0312d3bf8cfcc
cbfaecf9e4031215
f5ed1df20fe7e9fc
120eb928d3ce2924
d3a902ff22efd1dd
d6facfd118d403f5
09bb35e425fe06f4
dd172040dfab091f
ea23d604faec03f3
e6fef0fd00f9e20c
051c03ef23f202f4
0a2c05eafdefe15b
43ca25d6d7ec0d24
f628ebfd0309f112
f7f8f6ee2a24d4d2
fd0afc34c719d617
fbe94e2d40f4c6de
c0e5dcefdaf51807
06fb26e428fddbf5
f003ebfcc5fc0f2e
e5da28a5edebf2f2
260602f00c2ddd1e
f6c7fbda25e703c8
e530c4ebc9de3e2f
11b816f610e0f4c1
4026ffd7f1bef020
05f5392c091dec11
eb06ff0af2fce9e7
0f0afff009ed10f4
ebf8ebf4fcc20d32
ebf729d72e07e1d4
c0e8080cf4021fea
0cec25e5293ae8ef
0332262b0d02ff30
49d24b0cf0f9fb2d
fb10f4e8c7ff2421
dfcb14aeeaf10afd
210befe92042e31e
05d307d627f3efc5
0b0ec6e8c9d0f814
fcd50f0e3ef7f0e1
e518fde6fbd84900
f6ec00e101ec06ea
1adad905f01a004d
2b021d0f091af306
d621f0e40218131b
00e41cab203b56e0
fd56be03f9f31f14
22e81df1d71d1eec
2439c212e60c0de4
3f031eda23f8f5ff
ec2b1a3301eb5429
dae8035d1a05f604
e9f3f405f61906f9
1e1a04d018e602c0
2112c1e3b7ebf71f
f3cd10f44a04f3f8
e91d01deefe14c11
ecf1f0e012e4f3ec
fe38fb10e132262e
3609510dfdf409bd
39fac225e31a0412
d8ea00ad2727e821
1c2eba36cad21312
2afd11110e05f9e1
dc3eea2cdc0c3b37
fbfeec2025ef17a7
cc091827fae3fb0c
3bcef520ed2af3e0
2a30d4e3e2fa10ee
de16c4f2ef34f916
e802ce01f0fce90f
10e31ce20d19dbc6
fcfc04ebfa090018
25dd14111e01ca0d
082ee90ad0382c21
2d164e00f51110d9
35f6d234e41efb0b
f6d8f9ae22220030
