ecefef1708edd029
f1110940ed28f009
f220ed133b08caf0
ed02ecf3ffeb070d
37053cfb17d411ef
0753eaf7e3e33316
e2f123f5f317c7e3
ecec1401031618ff
f19c24f50003eefd
2625c72a121bdeda
dfca0f280aecea01
0721df1ffc360deb
02d726fdf8000600
f825f131f5200d1b
3be33d29313af2c5
fa34d5f8eef42d14
1ddc270402cfceb9
f11b144ef62bb30f
04fbe7eed107fbe5
111c02efd8e11df8
26e938fc1beeb8f1
1f141f06010111f9
13ef10d517cfe8e8
152eececff190807
1fdd23281eca1521
1600a70e07f31106
f9f309f31313e0d1
fc1bbe0ffeef05d5
e203301e0b211405
043aedafcdd92206
fad00dbdfffdf8e5
f934d5f7eef42c15
1edc270503cfcfb8
f01b134ff52bb30e
05fbe8eed106fce5
f921dd141a0fece5
ece42128073f02fd
f915e2122522e9fc
e8fa03e356212bef
002a18fef8223600
03e83a0aefc8e7e5
e014e712f3ef1308
1fd6180407f1bdda
29ffd8d6e2d23910
f2e53ff4350ffdbb
ea3eef16f1eb2328
401c01f9eb0afee4
4911f6fd0a29f5fe
04e6032421dfe4e1
0754d534e2f51dd6
13e410f307c8fc1f
f921dd141a0fede5
ede42029063f02fd
f815e2122423e9fc
e8fa03e356222bf0
ee08e50ad0252745
2cca2e20f62605f1
f43dff24d0f305f9
06fb1003f327adfb
231908dffdf2e7fa
e7f0fe0a46d6f2dc
003706fff9edffed
c1eb24e112eec8f7
1512e926c9e71a46
e5250af5e4fb00e8
cf01e5090324f317
3bb02f25f3fe111d
2129161bf3e92aff
0bf93f17f1e4e40a
f61dc8101645ea0e
0bcf3ff218fdf214
ee08e50acf252645
2dcb2e20f52605f1
f33dff24d0f205f9
06fc1003f227adfa
3320e4ec161aeffd
f6ee24ee16e1f507
0836d7f9ee1c1a0b
fe02f6242208f0d4
1717d1fb2bcf19f5
1bf906fdd3def93f
ed43cd19c9f5dc02
e69ffcd9f9e4e5e7
070cece3da07030b
eaebe4cc2032e8e1
fc24b819c635191c
1d160fe12b0801f9
dcfdd7dedff91a40
e4e53ac01117f9f7
d72602ea07ef2d11
28e40637d3dcdef7
3221e5ec151beffd
f6ee24ef17e2f507
0736d7f9ee1c1a0b
fe02f6242109f0d4
f3f0d32bf9110d0a
050bf80c15f30e12
da39cc18e1000c0f
f7d71edc21014812
0c17e2010218e7e4
fc800d18f303ecfb
f9f0080802023832
0c03110544ddee0b
e924c5340e420f1b
25c820e3050f02ed
260413c115f5350c
f8cd2fef3209bbf0
1b3e05f400f107ea
f3f03ff2220cbbe0
0bf6dbe415fd104c
09f2f82105170ff1
f3efd32bf8100d0a
050bf70b16f30e12
da38cb17e1ff0c0f
f7d71edc21014813
d445e108181a0af6
fe072b390e00f9ee
f510e0eecb30dd06
180906e1f513ef28
245bfb0fd2072225
0ab3f511ecf7f3b2
181f0523eee640f3
dad414fd0cfcebd4
fbfbec330dfb1613
0ee53ff1f404e5f9
182fe3eaf60d09d0
e840f50912eafad6
e41bc5241127d029
e6f82d1c27f2fbe2
0127ca0800db27fd
3fd8fe09441be61e
d345e107181a0af6
fe072a3a0e00f9ee
f410e0eecb2fdc06
180907e2f513ee28
f7de0b09f2f43df5
fac6ff281b0ce2a1
fc19e81ad30ce204
13ce2409ddfee617
2431041bf920e913
e9fbf1f3fffaf2dc
c30bfc18eb37ecf3
19071e0f3d0badd8
cd1be9fad7f4ff26
0306faf1fbf9f7e9
0218dce8daf2eef3
02c161fc09e0e0e2
033edf30edf0201a
d8d63323fb09080b
f028c9d12e192bcf
cee91ccef8140e0d
f8de0b09f2f33ef6
fac6fe281b0de4a0
fb19e819d30be204
14cf240addfde617
1533d415dbe903d7
eb040ceb1eddc9f5
183fe8f8e5e6f73d
0c4411f5fe06d8d0
bdfdec09280a01e7
32d800e115c51ae0
0df4d9e504f3170a
18101b0846cff6ee
25200326e0080118
18cd2bfcc302f91f
3316ffedfff830e9
fdc8fa0ff42cefd6
f01af221eeee041e
f1b92eef32ddf903
ff28cde6dde90007
18ae3130ece3deeb
1433d414dbe803d7
eb030deb1fdec9f4
1740e9f8e6e6f63d
0b4412f5fd05d9d0
071de607182cef14
1cb401ca2009f917
e7fe062913eb48ef
15c4e43c2d1e0403
351fd9f31816140b
0df723cb19d515e9
1625c91805112f1d
bdda50fd09fa13e1
0d1cf915dd310d0d
06df151f2828ecef
0fec0ce5c5191516
11d31602001dc2e4
fd0caa090dce09ef
2cea44120ec4e7f8
eb0c100fe507dc18
22ec0128ed23f1ee
071de606172cee13
1db502cb200af817
e7fe062913eb49f0
16c4e33c2d1f0403
ee53d902e8f30cee
3b0523f0e112d5f7
043bfa0e161c2601
e5e4251a21fcfde9
3a2602f8d31d0bdd
f5ea26d5f0f8ebef
e52722e610e93035
10c9f6302fd910f7
f6fdc016c2e01b09
f72305cb1edcf7bd
2301d1fae4293bf8
09e5130729ee0d19
100d1d0c21ee121b
18f65624ecfe0ade
f04bf012e0edc51a
14e63ffaeb17eb05
ed53d902e9f30cee
3b0623f0e112d5f6
033bfa0e161c2601
e5e4251a21fcfee9
0033f51f11ec15fb
120830e30416d2ec
f513f31fed15502c
020a3d0df7ffef10
2b1ebcebbb112a15
f5e416d8f6d7dc2c
0027f417ef01e636
150102191f0c14d4
0459e1dd2c28fedd
ecc527e726d9fa05
022ec9faf4d9e1f9
fffbe8170315ca1e
0ffee91fd2f4f2e0
25f32829e7ee0798
ee490e01ea17f92b
1f01f8131a12efe4
ff33f51f11ec15fb
120830e40416d2ec
f512f21fec154f2d
010a3d0ef7ffef0f
ab43f42ce310ea17
24e40bf319edf413
fc13ebf10604e009
c9e12c11e006f0e1
f7ffd2f8f0f00109
fae8140e2917e307
e426c70c16251202
ee0cea262ae8fcbe
0721dd07c83ee9f2
d9e906f41613b3a7
4700ee0ad635f904
23d43c03e608e006
ea300937ffbe13f0
fef11bd9faefdffc
0704e6c312ed31ec
1fbb1c0a1514fcde
aa42f32ce30fea17
24e50cf419eef413
fb13ebf10604e009
cae12c12e005f0e1
dd12fb58090cf038
e5d90af70d03d8e2
e5fed5f50f180911
1afffa3722e01d24
1d2ffb04f82cef0c
ed101de21f0d31e9
f019e0f1f21a03f1
1bf4191816ccc6b1
f329fcfbe9d3e61a
f7da2cedf110c0f9
0b0af90df8f62a0d
f0aa5533350eeafd
1024e81bd629f008
26ceef272705d8f1
0b25c4220eef31e5
05f81e03cd35dc14
dc12fa58090cef38
e6d90af70d03d8e2
e5fed5f40e190911
1afff93622e01d24
2321f22debf312fb
0ad346e31a03ebe0
162924ea02f3c81e
010d19d72214fcd7
27e4e8feded80cdd
00f4074923fb0208
df41d104f82f392d
0bd335f7fa06d825
f01bf0a9e1372221
d0fd27f7f022faee
ff14160b2d160d3d
35cb17ecf2f31c07
ee2fefdfe8063d17
fdbd1bf521dcfc31
e003d108f317110a
18f81cd00918f7d7
2322f22cebf312fb
0bd346e41a03ece0
152924eb02f3c71d
010d1ad72115fdd7
fe0ad7f20f27e761
fbfe07e4d5fb3209
052fe017c813faf6
f8f7060101fa0af4
1727caff0138f5f5
32f15bfe111dd7ec
fb2e022cc8d9f2ff
eefdf8021b19d9e4
f911e306ba31e419
f91616231010cfe9
fa320dd9e32220ef
0cf42f1407cee3eb
0a2b031d22e21231
fdc508f110eed60c
fb24fcf92dd623dc
32c3410b1d2abef0
fe0ad7f10e27e661
fbfe08e4d5fa3209
042fe016c812fbf6
f8f7060101fa0bf4
f8100efbf1f3e408
dfbe0d1a3ffa160a
ef27e50f0711170e
fae126d618f0bcb6
fcf6cd0c03ec0d1b
e1f74435fbba0eda
dc14d4260a0ff0dc
0a9f12060ae5baf0
1606c0f60cfffd13
17e01c040623cc12
2825ee2ed9011320
2b0d192ff52208c5
b31403dad1fe22f6
fefff518f601c4ff
1321e417ea1cd0f3
fbd4f2cc1018fb04
f8100efbf1f3e407
e0be0c1a3ffb160b
ee27e50f0611170e
fae126d718f1bdb5
0412fb1f261aff06
f4070b032c01d9e4
fc02c7fee9e30d07
b6fb2b02130efcef
c50c14f7112edc08
fbbc1a1afa16fbca
0c05f212cce5f527
f7d1fb0b1decf4e7
fb40140005440cdc
2eed080b2fdcccfe
dd23ce05fbe3fa17
48f20d40120df20b
0404bc1fd5eb1a1f
06ba1fd3c922dfeb
3347e23703271b0d
070044301efeed1f
0412fa1f261bff06
f4060b032c02dae3
fc02c8fee9e30d08
b6fa2b02120efcef
1e1a0b2ee71dfdd9
28f71b123efbe414
ee1ae01eeb090f26
eec801cc03dbf0f4
1b14ffe3cf350a19
1bd11130e8e8f5e8
f619eb14f81f0f0e
ffe632e61eeec31d
fc51bdfe30c60ddb
070c340a0b01ddda
f8f717dde8c51541
feeb220e2f0401cf
e001f10a00d2d5f0
0aac3eefcbe725d7
06f00fdecbf71811
fed73005ea03ddef
1e1b0a2ee71dfed8
28f71b133efce414
ee1ae01eea090e26
eec802cc03dbf1f4
0814e5eafaf92c16
03e54cde22d811e4
fc1af4e60cedff00
35f4ff181b1df7d8
382fe5e6f002e836
2da72de307182b0d
e32c0501e5120f2d
22f5461402d3f0fb
e926b626e1d3130f
f2cef7eff0fcd334
1d10170fe2d31c12
1101dc002512efe3
2439df1ff9391401
2a050b29c6d916ea
21e9c00a03242fec
fced0f0c3509cffa
0814e6e9fbf92b16
04e54ddf22d912e4
fc1af4e60ceeff00
35f4ff181b1df7d8
f22ee006f11434f4
f6fd271f060417ea
f8fbe40130c6fc22
02c5df00e911c2dc
f10bfad0d0e504fc
f5d831e8b200050d
0834ef11defd090c
24fb2f07cfc82cf6
f90db50ff40e2013
2700fb21041df305
2b1ff21dc5f42426
01e7e6ee23ea020b
fc1ae713c9f01416
0fe064e72405e0e2
e917d0e1ce2ed70f
efbddc0420cac7f9
f12ee005f11434f5
f6fd2720060417eb
f9fbe40131c7fb22
03c5df00e810c3db
132df5ebfa013006
34ae3b183c23dd06
2800f70b13271d1a
ebf219d2eb190120
012ce8e80f16120e
facd1ce510b3e0f3
e73cde04cd2cedf8
02f811240ed923d6
eb25e5041dc9f62f
2ce0db1f1b0b2511
06f5ce03ebdc152f
f2f702f23e18d1e7
0114d819def90b1a
2de452f711c801f0
1728ecd508ec3526
1121f5dee519fb23
122df5eafa013007
36af3a193b24dd06
2800f70b13271d1a
ecf21ad2ea190120
eb2613dd030aed14
4c132e030616d3c6
d1539a0dfa1bf54f
e0f1051a32f80405
f52e2408fde65a25
eb232225ece5ddfa
ec07ed1eeafc281d
f8c1d3f01ef40cfc
0410d801e9d70f0a
fede201614fff9f3
c901eb07f3fd0ae6
daf0151727ec0d0d
f622bd3102fbf603
abe922ed1116f401
1928ee0607251003
38c12a0af9ea040b
eb2513dd030aec14
4c142e040616d4c6
d0529a0cfa1bf44f
e0f0041a32f80405
ce58ea23ebf81ef4
ecd152fee7240c16
0915f9f7ed061b1b
f7e701241d021bdd
fa08d12ad8d724da
4d20f1f00c0702e4
e10aef2a00fa15fd
d6e3500820040dbc
1c36e3280cf82c00
13d510033bd7fac7
f5dfe6bef02f1923
e8ed1ff4e5f7c9f6
0c2bf7cd150112ff
280b0832340906ec
0b520e1ff61aef10
05df2205f0def80d
cd58e923ecf81ef4
edd052ffe6240b16
0815f9f7ed051b1c
f7e601241d031cde
1a0ad124f0e83bf3
06d5fe3517f4eeda
eaffe1d2f5e9eb08
fae860ceeaf7f911
161dcceaebe621f2
1ff932b00bea0c01
f82ae6c2fc06f7f9
25dd3615fffcf6fb
04330111f5e65042
e6bdf1eed2e8d5c7
ea1aba2100ec0a0d
1adb01f810f30e09
19092304bd41ff18
0b161b3030f1f1f2
0001fb0cd5e90417
21bde611f3f81fed
1a0ad023f0e83bf4
07d6fd3517f4efd9
eaffe1d2f5e9eb07
fbe861cfeaf7f811
d257030dd80a330c
18df46ff00ffe738
d21405ed211d0b44
ed0121ec28f7ed08
14eee42cf1f030f2
00f416fc182cf61a
effea51cf515051c
12e6d1191e292118
ed0cceb7f7ddf50e
f8c40e1316fadfe1
ff35e12702280605
08fd11cdf4e622d5
370dd3db0f050d1b
f2d4d44013e2f1f2
f93dbf1fe9ff0529
14ec0b081202e8cc
d057030ed809330d
18e0460000ffe637
d21405ed201d0a45
ed0121ec28f7ed08
ce1cc2faed01fefd
f2e52fedf92ce3bc
fc24f01907e509fb
0cee22fc1f1be8f6
0a0710e9e2ebf513
d7a2d43efcebfcf4
fac4faecf6281101
03db23dcd7d5eee0
bb0dcdecdd3cf626
10ea0e062defc81d
0648c3f809f31fec
db052e0117e8eeb5
a94602fcf9032b18
10ea21f63b170c06
0c19071efd00e50d
cfef2bf8fb13fe15
ce1cc2f9ed00fefd
f2e52fedf92ce4bb
fc24ef1907e509fb
0cef23fd1e1ce8f5
f430d915efe30725
eec815d8fdfce3f0
0b120aeb1d1adc29
f6c123dd2408d5e9
fb1bb2d8100e244b
25da0f150eefc4e1
15cbfaf91ef8efdb
daeffafb171b3303
eedadcf9ee2630f7
1eea01f33d0c1af5
20faefcc16efdd14
feb61aefecd0d7df
f732bf16d9071fde
1cec16fe1cfdfe0b
c0290c17d7003b0f
19d32e311f1705fe
f32fd915efe30626
eec816d8fdfce3f0
0b120beb1d1adc29
f7c123dd2409d5e8
fb1d1215f8ef4bfd
e4d0330e18182ffb
f4f2e616f91a1518
16f01bf32fe3151a
ac1c02fbdc1cf313
f2141c2112f9d7ed
fa54be17c8d2f8fe
05f90f17200734df
232dfc1d14ca0f39
18bf01f604eedbdc
0b0cd6e8fe030c2e
060f3f1d28ebfafa
da28ef062d0514de
f4013018df11f0dd
0509e6e22b16351a
01a6f2de3ad9e31c
fa1d1216f8ee4bfe
e5cf330f18182ffb
f4f1e516f81a1418
16f11bf42fe4151a
01ffd9cc0f230504
06eff3fe3007e504
fe18ecf2f7c4f4c9
fcce3b1b24f5f916
d2f4f2cdf928f92a
ebe05bc60608d5d4
07252beb00cefd0c
f0df20d2171215b6
1a320df3d002112d
f50af91200d5fefe
e7330614fafc1d13
eede40fe10dfb1df
dc46c408eafaf20f
46e627faea34f3ec
edecf715fc133006
04d922f802cc1e15
01ffdacb0e240504
06eff3fe3008e504
fe18ecf2f7c4f4c9
fdce3a1c24f5f916
dd22d5e004071930
0bd9401b1d210bf4
01e4ee1de91f0beb
16dae00921050a11
0d14f22814c60f08
fdb501ef0af1e0f8
3329db29dd523237
fdc030ff0d1a1cd6
0303fa19ebfe2907
57ff0a041401e5e3
1c6309fd0df31e01
0ef9122a3f100807
e603e4f2f3e2fa0e
20ee1e0f0cfeeccc
05dcccd60146cdf9
f1d735fad6f9d207
dc22d5df04071830
0bd93f1c1d220bf4
01e4ee1de91e0beb
17dbdf0921060a11
d60cd8090ef42e25
07e225fe1c071f09
ef32fe01eadecf19
fe1707d2241ef4d9
f826f9d4db122f3e
06cb22f0e3ddfe28
f22304edf821d229
f3e1313300e3f4da
06fec7ffca17cb04
02b6121734e20008
d9d0d80ffdb312f9
f4f129e5ead7d5da
194dea1b02f81bf2
e4f20821f601c5f3
d01314e8f50f0708
0fd327ed0d1ca808
d60bd8090ef42d25
07e225fe1c081f09
ef32fe01eadece19
fd1708d2241ff5d9
e82df7e43105271c
03ba24ea1fd8efe6
d328ebabd04826e5
df02001a0329e409
decdd0f9f2dd09fe
07131df62b0d1dbe
e21a0afb09f82303
2cb83e002c0e0009
0ff90e43fd06e822
07e70cf720d60ff2
1506e3e5e0381813
12ce0ee6f81b2cf2
1234e3ebdbe310fd
0db31707d4f2dce9
e800cf0600f70821
cfe22ae20e21d7f6
e82df7e43105261d
04ba24eb20d9efe6
d228edabcf4827e5
df01001a0229e308
fd38e802dceff0e8
2ff808d6f6ec1cdd
2bf925ea09010906
45df24190f2ef40e
131308f80bfff732
bb0139ef39f2fced
3614ec0dcbe21528
ecea29fb17e2ded9
dc2fcbf0f62d0710
0ae10f02ed07d839
d82508ccef0f280d
09d2fedd294806e3
c11bd6eafb242f17
2ad365fadff90132
f705f60e05161d3b
f8e41b1916fb09db
fc38e802dceff0e8
2ff909d7f6ec1cdd
2bfa25eb09010806
45e0241a0e2ef40e
2017d7fefaed131a
fcef0c101feccbf7
0c12f308100f163a
fa1119ea381201df
c24aed2819001d1f
f6e524e1fcfafbc3
211bdaf4112415f3
d6cc270420111a03
d93ad11a2a342724
00311b1b28010020
d5e00ed901f14700
27f3160c231004f9
2639d1e5cbd5b3ec
1be6310beee3fdd5
cf39fff1f3fd12e0
27c2e9043004fdee
2018d7fefaed121a
fcef0c101fedcbf7
0c12f307100f153a
fa1119ea371302df
d300d3d2eb2d0fc0
f1020a01217512d7
e129d91b42fc0919
e6c818e62a01eaf2
12180df000050c20
24f0271227fbfde9
f30d031cddf30806
f9e3d92bf0f511e6
df4beef9f515e715
fc13f016fe12ed1f
d90e0313d000edea
eddf2ce205effae7
191bc0f5131ff556
13002d0617f4caf4
ee35d8070414251a
05c9540a2cfab3fe
d3ffd4d1ea2d10c0
f1020a011f7613d7
e129d91a42fd0919
e7c819e72a02eaf1
160fd00ef8fd07f8
15e11de21f24e3ff
032decf402050aeb
e9acf20c08eef8e6
b71e12dfcb0cd66e
f60d13071529f9eb
f31ae7fae4043df0
0e10291e07f50aed
c805f13414242c00
26fe322719ebe0c4
e635e1c4e704f1fc
cefe0c01d3edf703
e5e90c04e5eee7f5
c9bd26eb34e0fdd5
e019c5011bfd0415
f6b022e20028d00f
160fd00ef8fc07f8
16e11ee31f24e3ff
032dedf302050beb
eaacf20c09eef9e6
e714da11d6e3273d
0fde2d131707facc
19f7c222edf2f612
decce92afad6ecd7
f7010afd154eea03
03c0f9eb0309fbfe
0219df2b14f518fb
243d39f1333313eb
ed22ffcf0112ecf7
24b6fbfaeaefd7fe
f1f6ed0a0415fcf3
28a6241f2635ff30
403603ddf31f2035
22031e1912fafde3
0817cd13e2f54604
21e8360b1c0afbef
e713da10d6e2263d
0fdf2c131708fbcc
19f8c221edf2f511
decbe82afbd6edd7
3622df120f1f6409
1fc922080f09e3ec
f7150aeef62b1a28
17f532dfd92cc8ec
fb4bfae8f3213020
cfc7dd011a201be0
d4f3c005ce01f40b
1cef18fc1dfeeb16
bb2cd4ebec0fd5d2
fdfa291f1be023f5
1efbfb2eef30fd18
f3e63003e405e10c
dc02010ddee20b1c
14f2371ffa250cb1
ff1dcf0ad7f5ef09
0ed9e22ffe150509
3523df120f1f640b
20ca22080f0ae4eb
f6150aeff62b1929
17f532e0d92bc8ec
0327dfe70b0c0e22
14d207c72420e933
1e400722dc062900
2fff2c1d130be826
fc1e0ee335c8ca35
16deeef0f5cd0d03
00efb9ed1f23fd2d
fedd190c01fdd8fb
c403d1cdff1202ea
07ed11faf21d0f02
10390215ede92516
1d1eee013bfe0ad0
f411c413e6063224
0ada392af4e2eaef
252cedebcbf02330
0de237ec4bee1cdb
0327dfe60a0d0e22
15d208c72320e832
1d400622dc052801
30002b1e130ce726
fae8e20df10a221b
d4f01931fb001ef3
1e2dd1eefd301f0f
21fc11ee2ad7ecbd
fb11e20aebc509de
fdfee2ee19fff5e7
c516041a0c1129f9
05c513f4222711f6
0f3bea0dd0053529
facc0b47be1ed800
d120fadac80cf905
17bb4a1a0c243806
1a43e519e20af41b
110615d6fcecdb08
d719a6f9f71a1026
1d20f61bef0c07f0
fae8e20cf10a221c
d4ef1832fb001ef3
1d2dd2edfd301f10
21fd12ee2bd7edbc
251d00cbfbcf0228
f5043ee50fdc0bec
fa450318fc2a0615
0b01210948e304df
fc19e4e0e23d06c8
e708150b032e0f05
f2df0d1301f2e518
20c5160e2115e403
dd2dfce3f5fd240b
0c01141ffc27e7f4
e233f52eda181f25
27e5590c0d08d7d3
dd1e321509f8e724
23f226e0e4c91609
fb1bb8cd15e42e24
d8b22bf71e12d309
251e01cbfbcf0128
f5043fe610dc0bed
f9450218fc2a0615
0b01210948e404df
eb09f82923071f42
e21115d917e627fb
12f3e8d9db131217
c0d82a152831e8ce
dd2b1c05c706f616
07e2161b19eadcff
0907c4fdcff31627
05c302e2e8dee9f7
dc4b0bf20d0ff700
44f4fd19020b20bf
0234c4de1d1d3011
17f313eaf40acc25
0816faf4bdfef506
0ceb45fe0320f145
ce1beaece919e426
14e93c0aeb36e904
eb09f72923071e43
e21015da17e727fb
12f3e8d9db121117
c0d729152732e9cd
07390413f7021225
f6d722e310e60f07
f00704f908da06f7
13165ab82cf71602
e81dc408f6001f01
c50704f335ecf1ef
026916073b181710
2cf80e10fe16e2e6
ac0918fdd6e933f4
eecaf523fbfb1303
0d3dbddadd1c362a
10d53f1d0219e2df
dee6cbef05f8e112
00d526242518f0e8
fe11ea0d0a171713
120df83221f235df
06390313f7021226
f6d723e310e70f07
f00704f908da07f7
13165bb92df81602
e2c3011dd6df2cfe
01d0150338fef7c7
2126dafc1df608eb
f01a40f0fed8cac9
db27ded606efee0c
e7cb2cec43ea18e0
df21f1fde3122fed
17ea13250318e9f4
01e8d0fecf180c1f
14d03c14fbf00afb
183cec2af12008ea
13ae220df9fa3c0e
dc2061ef02fd0ef6
0cdd1005ed34ecd7
eb1ec8f101fcf119
170603120109d2cc
e3c3001dd7df2cff
01d0150338fff8c7
2026dafb1df608eb
ef1a40f1ffd8cbc8
110cd817f60e2903
15f814f6f2f5ebf7
fe16e223f5f5dc17
20091a0714e6ff15
11f6f3e1b3f80aef
f9d1f2fedf2711fe
07fde31adc021a0f
0682f4def6f1eed9
182e0ed7d3e90905
0e0f31f820f3f710
143db0f9fdfbf826
03020a270bce23c7
a31cf8b5f7f03202
26d707fcf5ffd5f8
bc48daf4d50a0722
e4153e06de22f2c8
110cd817f60e2903
15f915f6f2f4ebf7
fe16e123f5f5db16
20091a0814e6fe15
f134f2fdf0fcff18
1e250c13f600fffd
15080bc0f5ea0106
dede0ced4be9fda9
ef1aeddf2f0f0119
ecd93f0928ebf3e7
d936052813f20a1d
1f1d34d8f9d8d633
071cc01117dc35ff
27d42b18261900f4
f02ec505f5edf836
dccb2dfd15e0da11
1b22ca011416dc0d
381cf6322313ebe5
f31e1ffebffe311d
2ed0f8ff0409231b
f133f2fdf0fcff18
1d250b13f600fffd
14080cc0f5ea0106
dfdd0ced4ceafea9
15350d06e7e12748
fc171f1a1f1b0cd3
c12bee26fadbf616
13d8270dfc0200eb
1201effddb0e2062
3bd52bf7122bcb03
f00caef6f30800eb
01fdf9f8cefcd400
f704d1dce7fa15ff
f8d60d1e00f2f9c6
ec32d70bd63f1c3f
18031f1f03090def
fc1e04e9e8fe0be9
f4f2eaef28e5fb5a
2033dc1ce9dfe8f9
29d61419d9c11f0b
14350d07e7e12648
fb171e1b1f1b0cd3
c02aee26fbdbf616
14d8270efc0200eb
ef080deef133fafb
030c43eb1df715bc
06f71007f2e0ede6
25c6361f34ffd9e7
d22be8e0081b0900
2ad72a2101f5e89e
bef2e7cc11e31708
05e5f5d2ee2e11f4
f8f8fceef30efa04
39e9201a46ef0af2
133ded33f4f9e71f
dac60c180901dc14
fd03dcc22010311d
d4defac70009eb11
f849bb1efff31cfd
eef123ff3208e7ea
ef080eeef033fafb
030c43ec1df816bc
06f70f07f2e0ede5
26c7351f34ffdae7
1425d5d5db2e03f8
09f318fc2c42f2d2
0ee40f04f22c0449
1bc10fd40dfa0fe5
1125f20314132a19
3f1244f511ebf2ea
1e53fb34f0b7f0fb
e1e20d30d02811cd
d5230bd6d6e20c33
1beb06edf7f6eb0f
f32b030bc93911eb
fde81f25f802f9fe
dffbe808e8ef0c03
5af33d1103f4eb24
0503e0dc06072616
f1d23f1412f908fa
1425d6d4da2e03f8
09f418fc2b43f3d2
0ee40f04f12c0349
1bc210d40dfb10e5
d216f501dcf9e0f5
e20e133eb8092c1d
1729eb2eed233f17
dbeef20ffd09d4c6
f403fdedff0ef62e
1ccbda1e100f0016
f22de00eccd51f00
3cb0f7fd3800e70a
01f4e0f0ea3d1314
1fe043180d07dbf8
f2eaf421ef1b05f7
07cc2e1f083925ec
1b13bf02f10e0a19
08fe391c0d1d0bed
d429ddf7ffe6f941
1bdd1fd400d0cfd7
d216f501dcf9e0f5
e10e123eb8072b1e
1729eb2eed233e18
dbedf20efc08d5c6
2a25be10e5f61b34
41e8f8f8da09ec0b
2c02effff4331e24
d806fa0809e4d0ef
dd0ed2f1ce1108db
38fefa1ffcf1d911
341af7ff2ac1131d
31e92b213b31e8e3
eaff0022e5f2eb2c
fdde2504250736d4
2427f0e7f42a15f5
1cc22c0bf91412db
cc3215e008fcf10e
23c828d0120cfe35
f313f000e60deb22
26f14e240fece0dc
2a26be0fe5f51a34
41e9f9f8d908ec0a
2c02effef3321d24
d805fa080ae5d0ef
0f1102f0f0ea1319
18fa2b2d151a0efd
e915e2f3153cfbf6
20f901fd16e9e0d0
da2e090b01de3d19
52f622ee0d20f71f
0e372e2c00f80b18
14d720f7222805e4
05fab5d4fd19151b
f9f3d00b23ecf509
0027e32df017e7da
18c6eafc0acb0bd1
192ba6ffdd011e20
190a3917e83d35c8
f518bfc2e10c3d07
dde0280f01ff00f6
0f1102f0f1ea1319
18fb2a2e151a0efd
e815e3f3143cfbf6
20f901fd16e9e1cf
1806dce3121cf81a
31d6151bf428d6e0
1f2a34e3f2e013e6
3ac1280afee5f5dc
d928dbed063a2d36
f3f3fb151feff505
f6fcd136d7eb2818
c906251f0f2b00fb
c8fbf927f6011804
1cef17e218341ee8
1526e4f2ea17e804
f4fa2f2b20e5162c
1cfdf609f5200120
25d218fb06db16ad
e807d714e0dd211b
40a51a20f721ee1e
1806dce2111cf81a
32d7151bf428d7df
1f2b34e3f2e013e6
3ac2280bffe5f5dc
022de619faf4e605
1ddd38f9263ee3e4
0ef9caf9d804f725
03090a081203f608
ed35fd0a06120b08
06e6ec02ec21e00e
0713ce26e2e82fdf
19e6f526300542fc
e024c9ffe516160f
05d23734ff46f021
182af4cfd91efe4b
06bc06e5040ef2d4
d717f3fce4112aff
2acbfc32fed7e6a3
01c9da0b2724cd22
17081808f0cfd706
012de618faf4e604
1dde38fa253ee4e4
0efacaf8d803f725
03090a091104f508
f5f612f6010c1b0f
27c9370cf3fa0bf2
f2ecf8e5eb1dfdf9
10b51910380ed323
feebdac8e10714cc
17c00135f4f2edef
df27132306bb4ee8
21ee4ae2e7e125eb
ee2dfe08f41cd432
fcea0408151002ee
14f2f400e2c72928
140517051beffcd6
d314ae00de0fd72a
0ec0f3202112eed9
3b19bf14fe1e2419
05dd1ceaf01911d6
f6f612f7010c1b10
28c9370df3fa0bf2
f2ebf8e5ea1dfdf9
11b51910370fd322
e60d0608e33c320b
09ce1703fe16f2fc
def8040f14f90570
17fa2c00313ae0fc
e606f92ad0001a06
f1f9f81f0ae4cbda
d62ff60404e3f412
c0be091b280c34ff
f70f9fe5ccf3fdc2
f5fb3008f6eb0e00
f338f409e62af8ef
0cef1a201b2bdada
e416def81b251042
f8d616221704e1d3
dc3005cb16f5e6ff
1f0537dbe5fe1010
e60d0508e23b320c
0ace1703fe16f2fc
dff8040f14fa0470
17fa2c01303be0fc
2218d617f1f2ec10
0ff43aff04f5f5e7
123f13d1dcf701f9
ff1514251bab24e9
e01ec1240012040c
1dab24060a0b1dfe
fb35fdfe14d1212b
3cd6df310d1cdf02
ba1dc7200e0e1b3a
f9042422140cefbd
02fbfc24cb31edf8
1ff40512230dc1ea
0af8f40113fb3705
0dd1281c23120306
d51bf0f0ffcf45f9
dfff1702fdef4bfa
2218d616f1f2eb10
10f43aff05f5f5e7
113f13d2dcf601f9
ff1513251cac24e9
e407dfc70e1e08ff
1ccc2003f24237f9
18111415df23df0c
03c5f6eb36f4f2e3
e943f0f7edf21d01
090831041b190ff9
b824cbeccd240131
ca0f0519fee4c0fe
ed39da120b0c353b
14f3e6202126e2c9
c118fa280ce13bcf
2b19150316f2e40f
0427c2ee1600d726
02f709fe3d05fefb
f41dcbec0be4f410
d7e82819e9e704da
e406e0c70e1f08ff
1ccc2003f14237fa
17121416df23df0c
03c5f6ea36f4f2e2
dc2d09e4001e017f
09e60c0321fb010b
1a24ee28edfc091a
fad9fb010321c60d
d406ead8ee251ffd
2bf3e7191329f2e7
f43bece1f504e920
17eefee636411bfd
1619fb0de80ddae0
f2bf490618e4d2ea
01ebec1dbe0401ed
22f011f3d108f509
d92cbbb50c280f2f
e8e83aedfae8dbf6
f022e5e7fedafc10
262f3f16f00c03e3
db2d0ae4ff1eff7f
09e60c0321fb010b
1924ed27edfc091a
fbd9fb010321c50c
fa7febedd6d60ef8
041812e307150319
e3270c19fe1d2258
f905172444f1ec13
f129ade809230ee1
2bd731e83ddbd0ed
e93dff0f23001a1e
0402090831e6f6e7
dc2e0fd8d8f7eaf1
030e0be42b2009f4
211bdaf2fcd40dfb
0a071e16d2f8dce1
e0d012f70a01fd18
22c82a1ef22122e4
0a0fdbe3170afd40
0ce32b090dfc11dd
f87febedd6d50ef8
031813e407150319
e3260c19fe1d2159
f905172544f2ec13
16cbbf3fe8fa1c08
d8c12105f307fed5
191618edf9f40a23
2ec80ff2e6ece201
c410ffe9f806fc29
11b41bca2bec0efd
ee190bf0d5ecf816
201a231907e707de
e00507f41ce51112
f8f7eee836d4f1f4
12f9b7befbdbc705
2dee2f091638ee04
e91707e1cd08fd1c
1dc1553318efe319
fe42efe60b2a431e
11e71dfbef2300fc
17ccbf3ee8fa1c09
d9c12105f307fed5
191618eefaf30a23
2ec910f2e6ece200
1605dbb1e337fb0c
2ea51b0cf61be7e5
f61bdaedf9eef938
15e41bfb2a042101
df0408c9e5e8fc1b
171913122b24ef03
dbea1b04dee5353b
0eb632e313e2f8e4
0afc12de47de1f17
00b529080fede715
101acd28e41a1402
270f2ef6f8feac0d
be1bec02f8e9f101
d9dbfd1b1ee62eec
1c21f00cddfee807
22ee2ee5dbee06e1
1605dcb1e237fb0c
30a51b0df61be8e4
f51bdbecfaeef838
15e41bfb29042101
d734d60f0ae32704
3ded2219db17d6e3
e13af913e2f8fb0b
14f5f91e2bf4edda
072ef324fce3e31b
0dce05f709fc0323
0e2fecf005edda4a
0cec4f11f8c8e8d6
2b18d8f2d81c0304
f9d558e7082200d8
c8d805ede3f7fcec
06f71d70f9f0ccfa
fb3315fbdcf7f7f8
1205062136260def
d8e5dc1de130173c
ecedf9f5e7f5ec1f
d634d60e0be32704
3dee2219db17d7e3
e13af813e2f7fb0b
14f6f91e2bf5edda
fb3223cf3700110f
19133fd100e4dffd
25f6f113c2e311f6
0ceb2d121ee207fd
d706dd00c1240e10
0aee290eef24dee3
d54ee218d807fd46
4204fd171806d802
c11df1e716c90320
f90cf5001212f301
0341cee5ec13012e
ebcf35162dfbc7e1
b226f20112f30cec
f3f51f3203f5520a
f023e2f9ef02f222
c3ecf2efed0412ea
fb3224d03700110f
181340d201e4dffd
25f7f113c2e211f7
0ceb2d121ee307fe
dd601e050cf159e5
1be5110a1afde8f3
1901c122db41f617
32e11f2206ede1fa
ff2313f1e008f0f1
feca011d3d35ffca
06dafe2de8f5fe19
0beb151a0bf6f3ec
0b0acddbe9f10b08
25cd210bb4122a08
e21ab4c528f0152e
1afc0912fc13ea22
15efd005faecf60d
15df0e0c2319f2dc
041efe0dfb48fd3b
2ff425f03b091eda
dc601e060cf159e7
1be5100b1afee9f3
1901c021da40f517
33e21e2206ede1f9
e61e16edf9c0273d
f8e53d15faeb0403
e3051004dfebe121
32c622f60222f236
eeed06fb0706f419
05ed33fb24ff0d0a
cc11ecf0014f0212
20fa05ff20efeee7
31ecf1f9d7fb002d
39ccfffc02fe39d1
2e11d8dd23d71d2c
e1d556fc2a17e4f1
f744e6e9b8110737
16f4092413deedfb
e738dc19172612de
20fd121be834c90d
e51e17eefac0273d
f8e53d16faeb0403
e3041004dfeae121
33c622f70222f136
0c3bc9f110150d15
f1eb1ce3feee2901
f101f3e1cdef09fa
1bb9ed0a2f17dfd1
cef2ded1ced819da
dada010c531804f5
1911d724f51cfc0e
2fd0151d070b0ffd
1406d9ddedee012a
17d7fddff5fbedd4
dd310a1b0e15460a
4ec61f4a17f1f3d7
1bcad1e0180dd90b
4af7392cf1f6f0f9
0514101bfa03f814
110023d9e619ecdf
0b3bcaf00f150d16
f1eb1ce3feee2901
f100f3e1cdee09fa
1cb9ed0a2f18dfd0
fb1ad1ede423e920
2510f5fbe2febce4
4608d612ddebf81d
eaf01a1bee2510ce
08170e0f14f10e07
deec4f5cf004db13
f80fff0beb31f211
27f83e0f0bfff7f5
ce3ed820e4c3f21d
24e3062d25f3f4ff
d621f012c4ebcd19
21ef12f2fdf1dc16
f322f8e61ef54627
17d409001ee8c8d8
b20505f8e20f00e4
ffd41f161b0c44eb
fb19d1ece422e820
2511f5fbe2febde3
4609d611ddeaf71d
eaf01a1bee2410ce
e41bf7151ff4f615
3d05fdf51910decf
bde507d904001cf1
0ac4f9f1de36f905
070b03e1e717e0e9
d40216f238cd0c0e
cc3cd7010de5f7ef
2ad70feae10adfc3
e142fb00defde802
18ff4bf803eb08df
0e0cdbc4b2e418f0
04e71e022f00ebdd
071fe0fe0be2f437
ecf41c351cfeb81b
e90ee8e4f240e34f
ecd735130509ebd3
e31bf6151ff5f515
3d05fdf51910dfcf
bde408d904001cf1
0ac4f9f1de36f905
023ce9f30b030539
21ec031304d2f6c6
daeef2d4e4f1f514
fcfd1e100d04fff3
1116d90706d9fe05
13d055000c000e33
fffae821e5f44df6
2bb83cdaf1162fd8
22272a09e3cb0c03
34f52a230b08b8f6
d2f3e70018fffc19
e4d0fb0ffddfdd0c
052004cc012bc402
0fe3133c120c0eb5
d516fc1fc6e606ec
2105200a31ddd9d0
013ce9f20a030439
21ec031305d2f7c6
dbeef3d4e4f0f414
fcfd1e110d04fff3
e718c71dd10d1b25
34fa2d2619e9eaef
ec2b4724d7f012f2
1aff2fe814e01bdc
1f28040010bdfe03
20e82d101702e9cf
e82bc71bf9eff5f0
fff310191deb0b3b
ff19d0b8e0ebec1d
1c00f4374401fbd0
252afbda2c241827
dcda36eed939e8e7
fb2bdb0b1a1dfd1e
22290c3603e5e402
da12d9f700e31018
37d6e6f413030bee
e718c71dd00c1b26
35fb2c2719e9eaef
eb2b4625d8f012f2
1aff30e814e11bdc
