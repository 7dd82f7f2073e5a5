fa10311bd7fc1bdd
e0edf3f31bcdcefb
250e051828fcd309
be1604edfdc9d6f3
09f9ca13baf8ec19
e21dd9faf90eb4d7
040c19f41afb320d
d9e2faff04d50205
27f40f17fcec0ff3
df4319e00ab5203c
1923f33a011d0ad8
05e3cce6d1f4f4f5
fe1dda1edb2e53e4
0bd906de32e7f81f
f9061ffc1a01ee10
e52116f3f8a7d0d4
110edf033f06d01e
d3f9f8fa15b9d802
1ef00922e60c3dd3
00e611cc11bd0a02
3bd53ffbe6eb27ff
00eafc0a0ae5fbff
1ef80120ee4708dd
cce9d2e6e5c3c504
0311f14a1cdf2407
fc18e2e933022331
04161cdfdbed07da
00f5e8081308c721
fb301301f9f81407
e2ea0ec126060b0a
0927fc2714002304
e41f17f4fda7d2d2
100fdf013e09ce1b
d3f7f8f918bbd800
1ff20723e60a3fd6
f5eef2e0e6e105df
3317080fe12eeb2b
050eef1208d0f9fc
15f6220efc262cc8
ec0af4dd3e19f8e7
fdfdecd51f370dd6
d89df91207e1f73b
0d10f3380d2338c4
f8f5f2f3ec05c4d6
1b181a16d60520f9
fcc201d02be5faf9
3ce9eb0a00e408d7
ee2bccd9f7d8cd11
0debf41f16cd18db
f71b0dfe37e405db
102c044df21c1f12
f6edf4dfe8e006df
311a080fdf2de82a
040eee110bd1f9fc
15f8210ffa262fca
e1eb08b8ecb9e6db
212620360209481f
13f7f5fde8e50f02
4417e9210f3e20e6
09e512e2eafae211
2e1be4eec8301a13
f512f542f5fdbf2e
1f071a1817fe18e3
ffeb18d639fe2920
000aee50f8f3172c
f1f6faee20eb01f6
f7dbfcefe2fc340a
e9f0b4021be20830
11eb1e25e91e34e8
0eeee2fe231ae4ec
460bfb20f719d7d8
e2e90cb9f0b8e8da
1f281d3701094623
14f8f5fdeae30f02
431ae7200c3f21e7
fa182fe320d10afd
02ee320dfbe81b18
f5db200117fdcf05
040c0d21e61d1ef7
c807fbd6c007dffe
141f1dc5abf3f504
efe6f7fb55e4d92e
c307f505e4de16fe
d50ce0defad2f802
faf8fe32f60b0ff9
c00300c834e1fbda
10ed3515021e15f7
c6e7e3fdefd8c811
240ded2af12919f9
fdb709f0ecf9cd0f
0a2ee3264734e1e8
f91730e522d30afe
03ef3110fce81919
f7da200318ffcf03
030d0b21e41b1ef8
e10626b9f703d31f
f7e9fdfcdcdee026
dac83fed2afa00e9
11121af3effcf5c8
08fce42aec17e2d1
09f4f52afe14fb0a
e4fd1ac31ceebc13
1f0d0722ee0328df
01bddfe710d0f6eb
e302071e03213ed5
d30a100e1fc3f228
1b33351bfd1219ee
ddee08120fcd0dd5
3bfd3e38ca394027
1fee00dffce2e209
1f03031c1cf705e7
e0052abbf702d11d
f8e8fdfcdedcde24
ddc640f12afd01e9
10131bf4effbf8c7
e0ee1e021dd1f93d
de250707d9e5e1ff
b8e8f3c0ecf3fc0e
2f061827f221f8f9
03e2f1e5020bd503
fedae5f5ff010f0e
e4d9f4dc05cad5f2
f1e0e327da181112
412ececd03f3e4f4
fafa053bfcf93fce
ecedf2f602f0ec0f
4f0f06f002361f37
d2b7d8073600ec2d
19fed52cfe3e08ff
ecc825cf150bd3dc
101112c9efff1a0d
e1ec1e0420d3f63c
dc230707dae3e1fe
bae4f6bfedf2fb0d
2e091629f020f9f9
fe01effaf906dfe3
e7fc242cfa080aee
0edd1d0118e6e313
4205022bf8d24400
ccff060317d4110a
0c33fd500549dbed
d0befed302dcd4f4
ff38fb0df7ec402e
c5ff23e200ebdfc8
0003e43bea2f14c7
0602031715cce1ed
25f90be1e90505b7
f0e6ead2f307d72e
fec534f2d3f5f91f
ebde0fed07f8d4f3
f1110016c410e50f
fe00eff9f906e1e1
e7fb222efa080bee
10de1d0319e7e211
4209ff2bfad24404
e6e3def00be203ef
092edc14be53e903
ee030b9cfbeaec1f
25f1e6f0080e0836
01cbf8d4f1eddd34
fffd2b2118351f0c
e213150623f8f219
0456c91e0b1a06ef
11ecd7dc0a0b12f3
d91b0b1cf31a2816
0ef9f61df4e3cdff
34f1e1fbf9052801
b806f10940f7dc03
2f090a29d3fa4432
f4e0dce815fde71e
02f7e31cdeb304f4
e7e2dfee0de204ef
072fdb12ba4fe802
ee02109dfceaeb1e
26f3e7ef070f0537
25bee9ff22f3cbd2
33fc0335f703fffd
bfe9deeaf035ec09
153c0b12e4400335
fcc6e7e7e213db15
ec2deb26b91d16ed
defed8143acadc12
2bd1dc36df153000
f6f606f031f80f0c
e6031a2107020018
cff02bbc26dee1e5
13fbe63ad2100b1f
220ee70af3fbdc05
000402102e1429c4
e3f1302dfbfdebf5
1410e704fe18f9e7
29c0e9fe23f5cecf
33fe0035f703fffd
c1e6dfe8ed34eb08
123d0a13e13e0035
f5ffd2f1e00c02f9
040b1142c51eedf1
c0cf21021011e744
331aee17e2062f0a
e7fb150cf5f2f0c1
2715f231b212f220
f218e4c803f7e2de
f030fe1c0915050f
ebcffcf70205d215
09373effcb29201a
0f0b16c310e3b70e
c81010dbf7030dcf
01de4c0334ebebf0
1633082eff042ffd
101bfbe6e3e7e9fe
35d3dd05e716f502
f5fed3eedf0a02f9
040b0e43c41beef0
c3cc21040f12e342
321ded16e1042e0d
ffebe3f1fed8ec37
fe32ec3d131f0ffc
cfebefe00ae6bff4
f8fc180de01fdc10
fc0e401c201de9d1
09040e0ecce63a00
f0b4fad115eeede1
fa1ed503d80028f9
02e70abb1ff429be
1cf3f929db3422f0
02c623bf1829f714
f206fb17030d0705
83e1fd240702d3fa
0f11faed001245fa
fdfbe9ca0cede908
ebda13e8001fedf3
00ebe4f000d8e936
fb32e83c122010fd
d0e9f0df0be6c0f0
f8fc170fde1edb0e
ce18f2f1f803fb01
141df103eff1ebff
f50807e435f4cce2
fdf3f93fe513090e
e3ca35fb17e4c1ef
0304ef57f1f5ef11
f4eee5b81cd7ef07
1c47e5f5d7e20a03
cdfef2ed24dfdd42
0a1ff607f0000126
f1dbeadffff5fbd6
41f71fde07f869eb
10d3eef03bd2cb02
fb4ae403edf41700
36f626cce2e00211
d9d803e20327f71c
cd15f3f0f703fb01
131ef102eff0ebfe
f50708e535f7cedf
fef3f53ee411080e
2e1e00023713e5ea
15fd261f01faf9e7
0e1504e2fa08c8fb
0230d5e6fe320c0c
12e108fa1bc803e4
fc222415ff262403
dcf700c9febfa3f8
2bd81611f007f40a
09c91edc3904ecfa
f817f3eaf4fd37e5
e4c824d4edff000a
2d2dda18b6143906
0f0f01180609dac8
3616d322df0ffcef
f7d92fd318f82207
222b4934f3cdf613
2d2000023616e6e8
15fe242101fafae7
0d1606e2fa07c9f8
ff30d7e4fb320b0d
effcdd0a16d3e613
d838eef4fa1834cc
de03ecd337daf1d1
fb01da3ad51017f6
09c0eb092839fee0
1f53e80eecf5f129
e80213dd30e10af4
13dccaffca152315
dfca1ecf11def2e3
00071011f8f74414
e8f1f0c405d5d5fb
f001e30002e2f2f6
09ce40cf16140301
3cfafcde0d25fbdf
ee02cce8f632d002
de1009200f252520
effbdc0819d4e511
d535eef3f91737cf
de01efd239ddf3d0
fb01d738d40e17f7
0dbf17d80119fa00
111820eaf33229fd
e30c13e01aecddc9
f5020119cf001825
f6d432eb10f72501
2404b2f1d9181108
f30b19e5fee4e804
f335131f0f0d34f2
c7e93eff1c0bee1b
e125cae9f0090234
fce0eacf30f911c4
0c3cd934ceda0be6
1003dce633c4dc1f
19d73303fd13371b
1deeebbefc140926
270c27000df03421
10bf19d90019faff
0f1921ecf03129ff
e20b15e11beee0c8
f501ff19cffd1626
12d81bf0e5f2fde6
1742b8fdca071ffb
e80df9e917e70a19
0ced1d2fe7032057
0ceed5e935dc0df4
19192014e1153c01
fcce09adeffcf42b
3507e52d00e2fdec
19e4f80810d4e639
16ebd310d51b2a05
fce03900f9fff2d4
0909240319de19e5
070944ec29e605c3
ce0400f9e5072e10
fce2dcfe331becf2
2d44e315e6f2153a
14d91cf2e6f1fee6
1343b8f9ca041ffd
e70cfae818e8091a
0dee1b31e7011c58
2debe4e829e520e5
10ffe61b0c2e14f1
061f0b0d34d9ccf2
f0370522c1e8072a
f5dc15d10d01fee8
1b25062db00e19ff
f600291c18f6d8e5
2f54f617b71328e8
edce2de0f8f91929
eb4028d018e6ff1f
fd15fad615cbf0d8
ea1902441dec2d2c
f6dc15ddf9f9d6f3
2215d8eef0ec0cf2
f60630e7090b1203
0fd10ffcfae744ff
2eede6e62be722e7
1000e41a0a2f14f2
04200a0d36dccdf0
ee360322c3e4052b
14e92e002cfc0514
ea1c100fe416f91f
e6dbdef61dd60031
0bdcef47ddff3310
f7b8da33f31df7ff
0243de27d33624d1
3cf11edc2cf005d3
1be90a47fee72915
fdba05dbf6fb1cef
2821fc1be6e1fce4
0ffc24cd20f50815
ed0406f50bfd1903
eded190e1a01e3d3
1903ebfce6011344
f5f024ff0d12be9b
2700e404f7203dfe
15ea2d032cfe0414
e81b0f10e314f71f
e8dadff41fd8fe31
0dddec46ddfd3213
1dfb041b2e0fc7da
1a13e032d42626d3
19df07ac14e507e5
023df83304c727f2
10c150fd06cdc6e1
001915d4e805ff0b
ecf30ce700fbdfe0
090cfd332dfde320
f907eb1b15e103fe
1c12013413dc033a
11fc1dc42305e7d8
e9e8fc03d8f12807
2106230d27021708
524ef71bbd2f0905
ffd709011410da20
1800fdebdc010006
1dfd031b2d12c9d7
1914dd30d22328d6
1be10bac16e608e5
ff3df53307c727f4
05123f1e2be9e8c0
fb03e50cf73deb1b
e8bedb0c2627c710
da3dcb1bf10ff7ef
fbf431eaed17e901
121b2e370d0cdf23
190ee4a404fbdaf4
2924e613ddef18e6
c01314f715ebe809
0f16da2fe9f7381e
1ed920ed47fffff6
0403004cf61de511
f5b6ff383e01f2f0
e21407f509170d1f
10e71afb1c2be8ee
04fb07f4f2ec3613
04123d212cececbe
fb03e50bf43dea1a
ecbdda0a2429c60d
d73bc918f10ef8ef
3aca1df7f7eaf7f6
ea340433200f0d12
d7f91a132ce014cf
2f021e21db221408
ce092fef1bf9f1ec
f9170f0dc9e13425
1cc4051103d2c5e3
1120dc00dfee09e2
cbfa08e2370c01eb
ecf2bd11e0bdf9e2
500df3fbfcf8e0ff
1bfaf41acdc41d34
fff832ca04f916df
051a0ffbf10def05
09a904eefdf29e01
0212f012e809ec01
3dcd1ef8f8eaf7f5
e73301331f100c13
d7f719152ee316d0
2f051d23d9201409
f4101403e90f00e1
df39d91402064306
f7fcf3e024e409dc
040025f6eefb26f2
03d829093709fecf
d72adef2f31f061f
ece914cffa2afee8
f7ee031a1cccf609
e6c5e70f14f401cd
fa45e105d7e6ea1c
192263d127ff0a14
262af012abea2114
fdf40a173cc92809
0a0f1f29fb1642e5
0bdcfe0228f5c301
0504d84912033718
f3101404e80e02e2
dc37d8120106430a
f8fbf5df26e60bdc
040125f8eefa26f4
25dcc3d839012fcb
0e27ee4b9def071f
f1f007171516e5fa
0f2bf01a07f21238
05fc1c10f00af7f6
1c16ff0ee23b03ec
13f11d180bf807dc
013ccbe938fc1a0a
fafd181c373af903
ff08fc2affdcfbfc
e90f06e8ff22d6fc
ea02fc1bf23208e7
eeec330430d7c7be
e124ff31cf08f749
27d202ef16e8ca00
10ffbf17f8f824d9
27dec5d5390432ce
0c28ea4a9ee90520
f2ef05171417e6f9
0d2cef1907f20f39
f5d037e1565de7fa
dc2b0e27101f002f
010623252011cfec
3327b5f909000421
1b0022cc192f1ff7
dd19ee09e4f014fa
f817e3f511fdc3ed
d3150115efd9023c
0b060dfc45f316d4
112c09fed90dde16
e4eb1fd71adb141c
0624da04e903e931
21d1e5e7f8c9b5fa
0a21fb0d19f8f5fa
e6fe1c16fde7cd15
fa07f81cdd054208
f7cf39e45161e8f8
da290c280e1ffe2f
010621271f12d0e9
302ab6f508010221
fbdc0fe834d7e9f7
ea6ae40af4ce16fb
f6f953cd2c0bfacd
1407d40ef4fc04eb
f8ecff281d09feea
1d0efb08f0f71fd9
c900fdb8e7240ef0
e800fd30dbedfa1e
41ea1418022828ee
0bfb08ec15504302
34fd303035fdf6ea
0a47f82ef01bfeec
fbf6e9110afbf1d0
0e030c1be2e91e06
1de41deb2312dec6
e407db18e306084d
fddc11e936daeaf6
e469e408f7ce17fc
f6f955d12b0dfdcd
1409d30bf4fc05ec
0313fae31ce8c31d
c01ab718ccfa3bdc
fd2f1cea1724eaeb
ff0f09221e1ae60c
13071fda28f6e2e2
006e08eebbfc452e
0dd4fbf9d802c317
f81fd420f5cfd61b
0df80ffe18f2ecb7
ef28ee1db9eaf00c
f50103ff08df45dd
e9fe11f8efea1608
dbcd15e713fafacf
291ddff0060aed14
e7e015fa201a0aea
df12d8e5f9e4070c
0214fbe31deac21a
bf17b614ccf73cdf
fb2e1dec1625ebe9
ff0f07221c1ce50b
22db15e7143c00f1
3e0fd6f1cc1a2507
f1ff19e421ca13e7
ece7a1ffe20420ec
0ca4e9d10f1eabf2
d62906f216e93612
f5ef0ee2151622c9
fc031ddcf92fe80d
1cc9f7d70507f419
bdf1d5de1fef0521
1ee70bfe0ef3f0f8
100dd01800d1091e
161828f1380ae1cf
020c1222dce4f61b
d7d61305450413ff
1322ec17ef0ef328
24dd16e8113d00f1
3d12d7efcb172509
f1fe1be623cc14e8
ede6a1fae10221ee
101602ea01bb192d
20d90eedcefd2128
16c3fcc5ed00e7f8
e124ef15e4cb2a09
f5f80d0410fbcae7
f40f030df1c0160a
fbd4f2ec14f82bd7
2c0fbd1108d2e9f9
4316f0e410f90df5
a02edd04f1fb1724
f9ac2ae61be814dc
1f18dadddc0bf6fc
11f453112905ede9
1115e1f4d7f20d18
06f61501342ad2f6
0818fe1411fe0155
0f1703ea05bc172e
22db0fedcefa1f2a
19c4ffc5edffe7f7
df23ee14e7c92a0b
f6d209054814f3df
dd2993fc20e01f08
d8fafce723fae40e
f9c6aa0cb9f50f3b
1ced0e151620fee0
0f17be0cd9fb0934
07e2000c0bfdbfed
d70e0df8dcee330e
0c13f6e6f70d12e2
dd36d317d7ddddeb
1cf21df5dc071405
f219e62111c31820
00caf5f01efaeee7
0b09fed8cb19e636
0ccf00d404d8320d
0f032715071d1700
f9d209064718f5de
db2793f622e21f0a
d8f8fde723fce40c
fcc6a908baf10c3c
17e53a062200e4f0
3911f1cae1f2093b
40d2de18e0fb12e9
cc160135d5e3f725
fed30b0126060ccc
2608062317e9330a
f90a0b191242c909
d7f204f4f5062520
04f91d101c1d1a2f
1801bf22f132eeec
14d1f8d21f19ecdb
00fffd08d928c702
18e8490a211aeefa
f429f83f05fc1a2b
23cd2dd410f51fe0
02f7cae6e8e02929
18e63a092202e5ef
3814f4c9e2f0063b
42d6dd16e0fa13ea
cb13fe35d6e1f524
f5cf24bf0707f9dd
df1bfb1615f3f81f
daf41ff107def909
f514030b19fb1d08
27f21dfc3af91fdf
0d2cdf04b5eee832
2110092c212e0b27
f50c95052822f40c
ffe138fddeeb07c9
ddeb0cfeffea1d48
0c040f0f0513f909
e510eeefc7fa1f08
0cdd19d64d4afd17
eefafc03e815224e
1bb40700113b09e6
220428ffcef32ffc
f8ce28c10707fbdc
de1afa1615f4f61e
dbf220f308def909
f413030b19fd1c0a
0be81ad93affe508
ebeb0b1ae2f30b20
07f057d05c0bd9e6
e10dfadf0ce5f2d9
1cbc283922290def
023aebf30eea0a0c
010af91838fcdade
e905e404ecc5c536
05ef0cf30d2412c0
e60ee710e5f41225
fac732f927d3ebdf
da1ff0f416d50b1b
c20b13f6f9f00f09
270dea2ccd1aeffb
55e1ffe7d3f1f4ff
f7ec06ee21f31831
0ce91cdb3a02e507
ecea0a1be3f20921
08f05ad55c10dbe4
e00cfcdf0ee6f4d8
1e011efef8dc33d0
20110edfeb010632
ffcce0b20cfceae9
fa10d9e0e4f22440
0bd90e10f83af9f7
0943ffd52422d40d
dff41cea1531f2f7
cf13afcb00f51d11
e8d118f92beee0f2
02f1eb26e3d6eee7
3dfbebf0471320eb
e60e19f8de051a1f
19d93ad50715eaf6
f805df1e02ff0700
44f1340e3934fae6
f7c1d611ffe6fc15
1e031e00fadc35d2
1f130fe0eb000432
01cce4b00cfdece8
f910dbdee4f02142
48fa1d0201e4d2ea
e705f840260ebe24
e0143fefe0fcf1d9
ecf1f306d704052b
340b02f20400eff3
321b38eefbe5f71f
27f51c00230f0f28
ee01cf06e9dd12ef
f0dc2f1c42352afc
b03515faf119f42f
f6f026ed07140b2a
fff9f7e514fe303f
0fdc2bf41a2709f0
0a32e50da9dd0c24
facc1bf81f11f2d7
f417e7d6f8d51d28
48fe1d0302e4d3e8
e704f5402510bc20
df1240f3e0fbf3d8
eceff206d702022c
1c2706170604f1d8
ee18f409f8d215d6
18fb08f82b07eaf2
12252903decfe6fa
1ec4df230825f100
c138bc19bf20d547
1ee834f7fffc130a
eeedc406f1c8322b
f51917da0a0f021d
0224c5c8ee090731
d209300e1520e904
d508c9320fdee33a
2fed1812e5f0fff1
0815f2f1d515fb3f
06e8f6d038f1ffe4
ff1d09ee1fdbf22d
1a2804170604f4d7
ed17f308fad217d7
18fd08f92a09ebf1
10262805e1cde6f9
29e230df42000ae9
22fbe13807fdda07
08c915194045cabb
cc0cfd1fe507f22b
14fb0bc1ff1f0ff4
f21310e9fa11282e
130b321b140ae524
0c08c4bd08ee24d9
0be501eae40707de
f627e012132cfc4e
23ef1dfb0503fdc7
fb0d0fc5e3f5141b
38fc06ff15011d12
06efcdd4d6d6e910
ecc50ad8182d1cee
dbeef7e904c2f7fe
2ae431e142040ce9
22fdde3608feda05
0bca131a3d48ceb8
cb09fb1fe506f02a
1deb1ff62423dfb1
0235192c0509fd0e
0df40bf81423ed05
140aebbee3ccf163
1e080b0d08f5f4f0
ebebe825f915bfeb
0ced0f07f7e3fef9
011fbc2bedff1309
31f602df2aff39c3
c21ee9e608ed0c0e
422124fcf124f8d3
f60bf3e112f643ec
1efd2c0831d41a14
1215f1d6e0aee211
03e21af0ea2508dd
2224efebc6c71306
1eec1ff82225e3af
0035162e0509fc0e
0ef50cf91223ed04
130befbde5caec62
2d250e041b1ff2f9
f12d2732f6c7f125
1c031a0fe90508f2
eb1501ebd1effb4f
f7ed20f4d71117d7
f025dafe04f90012
1bd30e2136fd37cc
e21fe909f3f20309
0b002f0bf314f007
e2e9a5e302e7371d
293f0cbc2dd4ede7
c333e804cef101f8
fbfa27fa02430515
461f0525ebf5ece9
2fed213704191ad7
1a1f12c9eb020e27
2b270e051a20f2f8
ef2c2434f9c6ef24
1c041910e90409f2
ea1402ebd2ecf74f
e4f331f30af719ee
be41e415fcf6f6e6
26eafce232241ffb
bbf3d8cbfc0dfe17
edd82e20fbe222ff
fa0cfb15e1cbddeb
1f090fee060f09fc
dfd7ef0de918182d
24d229ea013afcea
fb05bcf200200f13
1bd7261d0c2211e2
dafe1a0be803f959
f7c909014107cfed
faf8f9e318baf92b
e4eedc26dc21dab1
fdd2e1fae5bdf4f1
e4f232f60af71af0
bb3ee314fcf5f7e6
27ecfde230261ffd
bcefdbc9fc0dfd17
e9cf0e0b2b1920d3
c1ddc7ddffea0bf8
30ef19d9ef023510
effce1f5f40be404
fad414ebd0310ef5
170d0f30f4f9ff17
15e8350c152ae525
f60de3e2d8be250d
15ea23fa04ff2fd7
2c17f111f9f9eeed
38fe2b281d1606a3
f1141d0921b81b3f
35e9fe1adb04f2fa
13baf9fcd614f834
3b001a112cfbeaed
df25f1e7c4fcf927
ecce0d0c2a1b22d4
c3d9c9da00ea0cf8
31f21bdaef013513
f0fbe2f4f30ae403
081cd233240924ff
e719e91df811de45
0ffe2914d912f309
ed0d0821e9e9e313
1fe724c8f849fafa
e904b8f8d5cd0d1a
202b371004280cb9
b318f8fbf0e201ed
f3e0fc3b4214d8fe
e401f036f8f5f410
13d82ef2fdd31ebe
0302c1f9e8f2111a
ef100a1a020af1e4
dd08f2e12d0002fa
03ecf131f7d525fc
f439f7f9d99ff916
071ccf30230b2401
e617e81cf810db43
0fff2816d810f208
ec0b0621eae7e211
03df2ef50fdf0a0c
c805dd2e00f2152e
3dfb020fee2f1dc2
d44bebd308e4fd0c
f1e81523fc2f22c8
0bece50af716d120
0e0723f524fef712
f614d7b002e21c0b
d408ca33f80d0d0e
d807f60d08fcec08
16fcf9f80c26e1c3
3c22f00d1ef81715
4b232c191a1901dc
e131fd1edbd5faf4
2d41371a3f1a20de
e31aea18e9dde6f8
05df2ff711e0090d
c802db2c00f2132f
3dfe010feb2e20c3
d049edd20ae4fd0c
390008e5122aeae7
e1dfe5dde1c6ea20
38f827ef030837e1
f8ecfd1ad2db2df2
e6c1f9dbec1005db
deffb3cfeb1ddf0f
08ea1a1f2815eae8
ccdb0ac41208e833
04d43510e7f9efdc
080ff8e2101c1017
23fe1b0ed7202ae9
03092fe7efb5d738
120509f91a29d724
1b0cde13d5e0ebf7
fecb101a0ef5231d
b5fdd41a08e3f52c
39030ae60f2bebe6
e3dde7dce4c5e81f
38fb28f1020839e4
f9ecfb1ad4d82df4
e4fb0a2df039f31a
0516ece226f30e51
f028f5241b37e4cf
0533f9eb28bfe00a
30f236f00518fd10
f4f9e4ff06ddd524
100312f20e0bf4f6
fff5ff1d05eef004
3a0b3c19061f36d8
ebfdf5022ffcccea
fcba10243d3befea
ec16f810e9232237
26f11cff3417f90e
cce7eee7d41ebf13
2500102407d11ec4
ba07ea21e2db16f8
e4fa082eed38f119
0416eee126f50952
ee27f3231938e7cd
0234faeb2bc1df08
3bdc16d9f4260e05
e0c7f8ef10f2070d
23cf3e05f72900ba
f61effecf9f3dd0b
cb4c0818053a29e7
cc1af3ecfbc6c81e
0deeed010c1df0cf
2804d0fdff04ef20
efe10ccafb2803fb
d0df0af006f4ee3b
3cf510180cef3323
fee9eeaef200e3fc
4acf1a141910d308
de10e2c7d6e62912
0f091be9f7fdeec0
0216e20ce0feebe3
3cdf18daf2260e05
e3c6f9ef11f3060d
26d13d08f52904ba
f41d00ecfaf3dd09
11f43505033df3dc
f423fdf903c6f204
21fc0c07cd2d0fd0
f208f9f228d405aa
1f00371e2c0b05ed
000ef0d116fd000d
3a202105edcb00d4
d4e905e6edd8fc26
cd0d05202d3ee312
e714f50ae33af7f1
42f31e182c132f03
eaf8ad2219d1cc22
0efcda1f061238d4
fcfd07f206fbf308
2ce42dfb0f1615a3
07111112d9fb0b18
11f43408003df5db
f222fef906c6f104
21fe0b07cb2b12d1
f208faf12bd60aab
f524f406e71410ce
d50bcdd639fdeb2e
1dd5ff08bd27181a
e2f8e921e3f92124
25244e201d1df5e8
d71103de06010701
1dcbbed23e04fae4
f70d26db17edfb26
37003611fc192815
fde1fce4f2dadf13
13cf2bebfb021408
f2f5fde8b7d5cb3c
34f0210c340319fd
f0fff5e101e1170f
f715272018072f14
1c02ca0828c10d1c
f323f405e61312cf
d409d0d33900e82c
1fd7ff08bb23171b
e2f6e720e3f71f26
1f1e0beabe34f7f4
052302f4f7e11410
0507101f0f404608
bb05d0e502fc1100
10d74dfd1aea29f5
e108dcd3f2e4c511
19df1b1cd8ec0d0a
060d10d7dede05f4
24eb1cd6d901ddcc
e600f6e9f0fb07f7
101d02ffe8fefbe6
20cc092415b60219
371d0aff011f03e5
f71ad908d8fae301
1fbdf1421d2435bc
e8c300d3cef1d62f
1d200cebbb30f7f3
032303f4f9e11311
04070e200b41460c
bb01d2e302fc1101
0cd63d27f23a26e7
c1e1ebe4dbb5f337
06c93a042641e10b
ab0fef0d2e15d3ff
1bfcf132f42811ca
1ffbf4e740e001f9
1704391f32ed26ff
28f61cd2f0050905
2523090427200af7
0dfbe400e1d1de2e
0ee9131b0d11fec2
f50f18fbeb04ebf3
2e26080c38120e02
0200f9f531ebe9f6
1cfaefecdaf7f9e4
bef5d81d340eee0a
0ed63b2aef3927e9
c3deede3dfb4f036
09c93a072243e009
aa0aee0d2c17d3fd
23da0afdc0e525cb
cff509f5ebedd802
fee9290dd71f06fb
f9fb07e0e9de1413
23fcdb3e11441213
effde910e70bec10
f72c260af8e4d5e3
f3f0f2ebdad31e16
37710010e4ea09ef
e130dedaf4f7fc38
28e11302ff2327d2
dc14fb07e9eba9fd
2df9170eca37090b
f1e4d11f17daeb07
ebc80f04153a1f00
0bfceab8d9f5faff
25dc0bfec1e227cd
d0f20af6ececd8ff
ffe82910d51d06fb
fafb09e0ebdc1314
d0bfd317e06227d3
e608d5c90bece91a
2015eafd12fa1ed6
30c9e51819ecf605
040c150ce7240ffc
e7dac9e7de01f9fa
26eefe11f10641fb
b30718fe17d6f320
22db10fb19170d24
e0cbd6f30109f5e7
330e1023ff19f2e3
e0edfac9fff9e005
18171d02e730c2bb
f630d519dfffde27
18e8182a2115da26
eb0806e600fbbe1f
d4bcd115db602ad5
e607d8c70cede719
1f16ebfc13fb21d7
33cce4161aeef505
0fdd59071ef601fd
d321242512f3e1fd
ffdb22e7230ff9e1
dbf6f0c8e7bdec0f
093d211efb0c12ea
e30ccacc2cfadf0c
fd3de408ff0a4405
dae3d3edfcf2c217
152c13d6121fe319
e1e514d9f5e1f000
31dff13108f70ce3
07fa06ee2afeff08
2adf22dbfe11f2f1
f20d25a7f6e30d32
f511f91bc8322cba
e818defb0cccedde
11de590c1ff801fd
d11f222712f4e2fb
01db23e92210fae0
dcf4f3c7eabceb0e
0cfdf6e63f1803ee
e7f920c001c3d911
29fe00eae6ea43f1
cb3afff6f9acee2b
23ed38edfaedfff5
eed0ded623ec0201
e3f20df4df2dde1a
1ffbe8d80ae4fe09
1322ef1ef60513d0
ffe3ebe22be427fe
351614faf82634f4
bb28bff6ebf903f6
16180233e3160bf2
db143bdcdffac0fd
2f180913f50c41e4
2cefbde5da09f613
0cfef7e63d1b04ee
e7f723c205c3d80f
290001eae7e944f4
c83800f6fdabeb2a
ed092611ee1025d5
bc1b060042c70013
20052e03ef2500e8
1314cd1fe9dd0afe
1cdb071321fd20fa
f92126bef2d6fe06
4c100f2d070a0908
fef8e40515f5f10f
2ff1e51bc047ee1d
df081a0bdd0af03e
fe1d1902070a2fe4
d4f8ebd707e71717
1d28ee05e7d05620
30f905b91812e607
0d292cf414173307
dfd0e9d4e0b9f31a
ed082513ed0f27d7
bb17060045cbff13
20072e05ed2401e8
1215cc1ceadb0aff
2f05e0130f340ff1
ed23efce01fb07f1
0dd7c619faeff7c6
b218ce1819c306e7
d3fdf3050f04eef3
c0f8eaec1b06e3ef
2a34f83d043035fc
b0c4d3d4fac3e42f
1405fc19fafe0028
22feeec92ae7e9ec
1f1f0d0b0ee50ee7
f2fedf08f5f8dd09
0ffc0016093045f6
2406da1b13d1ff0d
e7183ff6cf1603d4
dbf513e4f508c026
2f07df110c3510f1
eb22f2cd02fb07f2
10d8c416fbeffac5
b114cd161cc408e7
08e7291acd5d132c
bad6080603c70af5
1f25f5fa1ec9d404
c103f9223ded0310
fff51029052d4e08
d8f424bf1908162e
13eef6171c2527f6
0bf3eae200f60fe2
f0211a0a1f23140f
f60aeafc100cf012
03f30f3429fc2fe8
e4f21bd618e6ed3b
17143601152f2fcb
0724040920fbd315
16080b1bbaf710df
ddd3e6ddeee1cce7
0ae7271cc85a112d
bcd3070606c70bf5
1d26f5fa21cbd401
c100f7213ef10210
21f443ebe7180d09
d0f3cfd210c5d10b
3ff2fcf1e10be8f2
a0c719c3f7fced2f
f2133311cd071a35
070be8cee616c8f2
051f0a1af3ff33e0
f3e32900f408f00e
fac0e60adc1a19e3
e31317fb2ec7f210
092e0e171426e9f2
1a1f1604dcded92d
1b22104ed93d06fe
d5d4f0f5e8d3f1e9
17e5ec08f6f212ef
1ce3d5f3f208f5f7
22f644eee6170c09
d1f0d1cf13c6d008
40f5fcf1e009e9f1
a3c21cc4f7fcea2d
19f6032503eb1008
e9c4f8bc0e0541e3
061b0510fd1a120d
e5141ce41215df05
3de4f80c050d07d6
e6fcc9f8e4c1e214
0413161be6d61829
0b02efc0f7e3be10
dc12f2fef73e2b1e
f1e5fa2505c3f919
f90cd900f2101ed2
d520c0e70ecde9ef
350cf826cf2c4bee
b9eac9ecbc02f723
ecf50bf5d3130cf6
ead222e93cfb0a21
19f8012504eb0f09
ecc3fbbc0e0642e7
051b0410fb1a120e
e4121de51116df03
1afa242ac42c19f8
a4f2f3eedcf6f61a
fb14110e06012304
18ed350b04f8e518
1f08e331e81d1315
cfcb09dd00301a2c
1a19070e022339ef
d1ebec011d02ff06
35d9cf40ff0823e6
f11addd9d5e60a1f
053e24fbf21021f3
f1dd1de135d90a2d
fd0109d90aed2923
2d16e5d332d1d4ba
170e0d100a293420
0914ccf423c60e0f
1bfc222cc2281af9
a5edf4edddf4f51a
f914110f06012306
19ef340e05f8e417
