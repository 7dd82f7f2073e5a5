f004e1ef3beeeef1
fc1cf43003da05d4
ffd421c8f1f7edea
05d43cdf3d013ded
e12a0edd1fc2df1a
bf22fdd5db2711e0
c714f9d81fcf0822
37072c03e925e8fb
bc0120f715c8e8f6
34160e27fb221bec
110d02db12d1efef
fa09e93e2d01ea04
d1ea06e81118c900
200d2501df121aff
facbd5e5cf18e922
3105364cf8e703ec
e9ebecf3e6e00de2
230c0128c60d2615
d82b00fb0dc90f24
d9322c0cfc08fbbe
cc1802f7e8dfddfb
ec070c00152aea2a
f9fd24023cc8d943
1313130fe20f3fff
d517d8dffde0f90d
10b2e30cfb1a1fd4
f0fc1af209e9fb0e
0b33c8ec00fefb15
eaebcdf6e118cefa
fb2a160bf5ee24df
ccdfd7bc08c8cff3
3104384bf8e702ec
e9ebebf4e6e10ce2
230b0228c60e2614
d92c00fb0cc91023
42fd4322080001f1
d025d9da1ff802f0
20f1ea11f63542e5
ee21e6d61dcf0e0b
fcf8fff3d51432f6
13f2fec60bee0cdf
2efd0ce33a111e1e
bf02f3da18c1befd
0a24cb1d0702eceb
bb08ef2202e71f37
11152c15fb3009d2
23ebe3e6ded2c624
2217c70a06e51feb
fbc1f4f7fc1b0503
01d9fa07e91127fe
1dc6d2da1af4e803
42fc4320080000f1
d126d8da1ff702f0
20f0eb12f73541e4
ef21e5d61cce0e0b
34f5203415e80c01
ef12d8e6ebe3f8d9
171df212171629d9
0a09dceb0acea911
11e33313b642e611
df00fcef1dbf090e
14112a20051424ea
e4fc4111f5e5d334
25eb1ffdf917f61c
d60b15d5fcaeadfe
0718f524f7fa34db
22b0d9eae7fb27d0
1e03ef00ffbd14d0
eff9e4ff1fff0502
1a020b1af509f1cf
e8fa050b0ce5ff23
34f4213314e70c01
f013d8e7eae3f8d9
171cf212181528d8
0a09dbec09ceaa13
47fb0016f71626f5
f303edf33bf80338
141ad83b0bf732ed
d9fee0c004daf6e8
1dffe8e1ec4afb05
01fff0f317b5d32d
eed60d27001ff0f4
e4e81717eac5fefe
1b28193c431115dd
d7dd0fd13926f925
d80829f703351915
f912ef3433e4f0f3
0ee74be92be1200c
f00600dd11e3f00b
19f72b3804fd1bed
c6e3f2fee218f818
46fa0116f71726f5
f303ecf43bf70437
1519d93c0bf732ec
d9fedfc104daf6e8
3ac8f81bf51925e6
000ce9eaf5eede12
0cf1fcfefb24262c
0224bdb30c0517f2
e7da27fa041e0fdb
cde803ede0dbb4e0
e40fff33fd10fdd9
cbeaedd506f70947
110cddfaef27fc00
b2d3fe1705f405e3
2cf7100701f112c0
e9f4dff9f21b0318
14292ce6ee432afe
23db04ff1bf0f4f3
230d0e33e44ed1f1
de0efde8e304a72a
39c7f81bf61924e6
010ce9ebf5eede13
0bf0fcfefc24272b
0324bcb40d0517f1
f3ff110f14050300
01e415e32414f4fc
19e32fe1ec29f1d5
0817f8ddf0f4185e
4ee036f1fbfaef0e
0808d7d420e4e447
f311defd00112600
f1032be318e90cfe
2701ff1ef8f709d4
f0dfc5cce5e8e4ec
04022ee20a171be7
c411d90c05e1d905
2e2cef2d003e0027
bfe801edc4bbf0f6
020108d9f61751da
e70bf1a814f6d6f1
f3ff110e14050300
00e415e32413f4fc
19e32fe0ed2af0d5
0817f7ddf0f51a5e
28250430fb2cf1fa
08f5f0fee40f4207
16d1071d0b3019f3
e0ded000f10ff200
24040ef21b2407de
2e0d1cde25ecf0d8
25ee301ee301fefc
f203dad20ff6c718
2a1bde2f0b072aca
f1ca21d914dea73b
1e0c1dff0e2e29d5
c70e11f105d328fe
fdc3f5e81a1d0ee6
f0d9dcf3131bdb0b
28e44306082a1643
f615d51b17e4fc38
28240530fc2cf1fa
08f5f0fee50f4205
15d0071d0c2f19f2
dfdfd000f10ff200
32191511fd010423
1e0feaf818e7e40e
11f624080aeb1cdd
f6371bed0fa8192a
20012df21e2df2dc
ea02dfe22fcac62d
3403e718e31b13fb
eae5de3bd119e7f6
10e5ef27baff0fef
fd064a0a2bc1e520
08f823220b23face
e0d9eceddf1612ed
0c2c171824f30cd2
f8fef8e7ebefe205
41ed563a0f163c18
ef02ecf3e4d906ff
33181510fd010523
1e0feaf817e7e50f
10f524070aea1bdd
f8371bed0da71a29
daf05c02041836f7
dbfe01f307d726fa
30f02213dd09e120
2601f409f10fc81a
22062dffde1423f0
cb5620f4fa05cc2f
201afce045f814df
dadef8dfec032134
2b18100b24291708
bf0ff5f004c21e10
fdf81610f30b1bf4
d80b15c71ae9d8e0
fb0117f60be5edd3
eafd02d728b50601
1913083f143424f8
15eadc0205dfda3c
daf15c00051836f6
dbfe01f306d726f9
30ef2312dd0ae220
2600f40af20fc91b
17001f12fe101fdb
da00f30903030534
3e122526141128e7
12f0cbb7f00cfbfa
3d07f533f8260cd2
def11517ffedecd9
00fa2222eb2b1b22
d0fea210f8f8ad20
2cce1000f160dbfe
09e1d22ef8032d12
0017defae21e27d8
fe2406e20fd81df3
feed0d2afa26fecb
f740f5d1e828001f
182707f32e072407
ef071705f7d9d912
17001f11fe101fda
da01f30903030634
3e112525141128e6
11f0cab8f00cfbfa
00ec2c13f6010025
02100de605ebed06
11fe2921fffa04dd
ee18042cefd4f81e
28272c2334fccff4
e5e7d1fdedfc1137
4bf7e4070a16310b
fd4df5f21a0b1e09
de13e0fd0bd82d01
e7d5e21acccb0f0a
1ae558ee010f2ddb
ff1100dc0ee2e4e7
1d1000f3f20923b6
cd0efbfe0ab0dd32
3d07164300311100
06f4f4bf23bee519
00ec2c12f6010125
03100ce605ebed06
11fd2a20fffa04dd
ee19052ceed5f91e
fb0104f501262207
201b121833e6101e
38f9fde5f3fcf92e
f52bf6eec7d6e81b
1e37ff0d290c08de
12f1e70e1ce80c24
35f0f0071cfe02e8
f9e00debfdbfce05
43dd29fae323feb8
d30cb7f2dcb6ef08
27e732fdfb2b36f6
fe03eab1e3252cfe
242cf56215f03715
f104cd0a0eecfb1c
0ae525f40a0c0ad7
f208e5d21903f326
fb0204f501262206
211a121833e5111e
38f8fce6f3fcfa2e
f62cf5efc6d7e81b
1f12411f02241bc8
e24ff907fb1607f2
46d90d03043f12f7
2809f3f902cf0862
28e20802331c00f6
f8fdfcf8f1d9f1e3
1217193bed151acb
c9ccfbda14fbdd00
0125e3fc2ed311f2
e9fe13ede80bff42
1cfc0d0c072c0cda
ed13d3dc16cce6e4
db0635250e2212f5
f00fd8361ffbdbcb
3ce52ef6ec03f3b9
fbf905ffece718ec
1f12421e03241ac8
e450f907fb1607f2
46d70d03053f12f6
2808f2f901cf0a62
280d3b2dfb4102c2
eb240af7e405f713
2905ee1e0336f1f6
bdfbfeead5e0f63a
1c04fbe9e21c1606
f5bfdab6f12bfa1c
14d912f924001c11
173cbb070d08b7ee
fef4ffc70dfe04e2
f3baefecf4d2fe04
e6e61202e42ee6f9
d84aee0225faee3a
2cf8faf1d8330f12
fa1c03d1ece1e91b
0e083c24220ce8d2
e2e9dd09daf5ed02
280c3c2cfc4100c2
ec2409f7e406f814
2904ef1f0436f0f6
bdfdfeead5e1f73a
0d1107ffd1f019ef
e2bceed007d71519
49efff00f513fdf2
eec6d2f6d5dd04eb
11e2ea2a100cf6d7
fb26fdd5fe0beaef
15b1e42b1d060ec8
14d3edf7e8ebd545
14f02af721331a2e
e0180dd9e6c9e7fa
03f92ae8d8ffcef2
2a03b920e5eef30b
53043f0a0d201ccd
d127f4160e12df39
190102f1fc2202df
092cdcf6f3d6f900
0d1107ffd1f019ef
e0bdedd006d61519
48edff00f513fdf2
edc6d2f7d4dd03eb
0020e2df050c3ff8
e151b503eef902f1
f1fae7eadf0e1f09
dce01d0124bf11c0
22db330c1907eeba
daf2edffdbc2e807
10030de1f91c0ce2
ee14f0c00603db04
fb25192f00e4f4c5
001503dfebfa0756
0efd1c0f180af8e8
f720cb0817fddcff
16d80f1e132fffbe
e522dafe08a9fd2a
3dff19252f0301e6
e5d8e004de0704e3
0120e2e0050c3ff7
e352b505eef902f1
f1fae6ebdf0f2008
dbe11d0022bf10bf
fd05ef1d10232ad1
eb5ac60a058a0c0b
08db1e2cd9091aee
f00afaf5e5e2fb30
491c13f20715eac0
fdeeeda3e0ee0a32
1ce51ff201d1f007
f8181a1d12efd215
2ef51d00252c01f0
f907e00ad9e5f320
3c102b0649041ffc
f40ff22a0bfa270c
e30c58efebeb3b01
e6f6fbeae0e6f0f7
1fecef2af1f2f9ff
fdeb04f119dd0502
fd05ef1e102229d0
ed5ac60b028a0c0a
07db1f2bda0a19ee
f00bfaf5e4e2fc30
3fd600da25170806
d7f5dddde9d816f8
fe2d0d18211704df
08ebc8f7f32b0c0d
f2f61707f420d803
d2e4c1c2edccff4b
2af219f5ff220d0e
d5360df8cc161c19
ee0531fc3716fbf2
fbef09f00ddfd607
35e31604ed110bcb
e30edc16d0efcc0c
2d000102edf302c3
2b08ebe245f4ba12
fca40ecfe53d0ce2
ea0813d7e8f1fc06
3ed5ffda25160806
d7f5dddde9d815f8
ff2d0d17221604df
07eac8f8f42b0c0d
3add4df6f82b08fa
cbe40b0100cff807
2ad9faecfa070ae2
d7f8f9f2f6f7f816
36e963171b1de2ca
1b0611b428e0d534
f6113f1a1119fcf2
e301a80bd0fc3c13
f6e219eaf31f3aee
091dc5d9cb020711
21dcdc191a0b0a03
dbf918fc201bfa53
2af021ecfc080f02
0fef0c3402dd081c
ebece8ff2b021214
02fdffe4dbdae7fd
39dc4df5f92b08fa
cae50b01ffcff808
29d8f9edfa0709e2
d6f9f9f2f6f7f816
eaf114150f0bf1fd
06e4e3ceef2a0e5a
01f90ce7e718ec08
130b14ddfad1e824
403afdc90711faf8
d8eed821dafa111f
29e4f433effe31d9
c8f3dfe72cc8edfa
d8eeeded18100a13
f418f7efc3d6f3ee
040526de071d28e5
121fe6cd07ec2ff8
f2bc18020bfc13c5
c6fce0f7d3ec0518
3ce241e90f210cdd
bb3fcdf4eff0ea22
eaf114140f0bf1fe
06e3e2cff02a105a
01f90be7e819ec09
140a14dcf9d2e924
51e1110d0307e5f8
08efe11efee510ed
27de1af91b1af5e4
07f628f611f3f818
d3f6dcfb27f40419
b424e40701f4c1fe
d1e73f3b301713bb
f8440beaf129261e
1b0617f634f6f6e1
f5ebc41a18d21446
33123a22065df507
bb2bc901f9f6f527
0ff63112fc090ded
f8ecfed809e6cf2f
0b0114fe1b24fcff
08120f28f6efdb10
50e0110c0307e5f8
07efe11efee510ec
26dd19f81b1af4e4
07f628f510f2f818
dce01240f002f60f
cb0ffcf408e01b23
f8e70802e23be7d1
0639f1e324ecf72f
f9f41f052510deec
e00019f8efe3ea24
2ff43f0e100ceddc
06fcd802dff5e1df
393530160f061313
fa070b3fe810fa3b
25b402d432282102
f800fe0c080bf829
36072e0e060704d1
15d6d9d0fcdfc63e
2b0e0fd34609f730
ec50dffdeaea0913
dbe1133ff002f60f
cb10fcf408e01c22
f7e70802e33be6d1
0738f0e323ecf72f
fa1517f72b11fac7
1c16f2e9eaeff8f6
28d51008e2fb031e
e61f0b1af8d01d06
ea24f1d3ef13ffcd
f7fcf607fd06dc14
1cf1f8f13909f8fb
0b30df058cdb0b00
1d182c1befe7f4d5
da5ef3ece4edf956
26252a53f71e24ed
e124dcf1d2eb1b37
1bf237edcd0de9e8
c3f5e50bfbe308f2
f9db01fe12351609
f5fecbfc100dcd1d
fb1517f62b10f9c7
1d16f1e9eaf0f8f6
27d41008e2fb041e
e61f0b1af7d01d06
02f81500f6fd0bad
0618ee0fb9fdd912
0f2aecf71a15ebce
f108fdf917010f02
dc041722182209ec
fbfcfc33f2dee0e7
472d271f380af716
b625e1f4e3b2ef22
13f318de161721d7
f71cd4ed2ac11d12
07fb322bf50c1aee
202cf10df625342f
35e5fd121f2235ef
0d1204d9f416f10b
26e022fe16f8b3f5
e145c9350ff40609
02f81500f6fd09ad
0718ef0fb9fed913
102aecf71b15eace
f109fdf917010f01
eef001121316c8b7
bbf6cdf10530160a
28ea0cf808ff17fe
f0e3bd0cf0fd2e26
2005212723211fd4
0b1b051af2c5000b
0bcae9d12de811f7
f21805f0f809d91c
11cd2b18192bf5ff
effbba15fcc2ebfd
38ce17ee1523ddba
f426fb4a08c4db09
d9e72835c92110e2
1001f1e1db140120
13f4f2fa08f5e4f9
e6d6e9e6c7f8e4e6
eef001121416c6b8
bbf7ccf20630160a
28e90cf808ff17fd
efe3bd0df0fd2f25
37f223fb03ec00d5
f9e9ebf1bef9fc18
f408eaf8101138b7
1101d115e8002b26
35e51dea19f61dd5
cd12f2d606c80421
120238df081acd07
2014e317eef7f9d2
f8c9152c1e11f101
fdf0f7f4e4d23116
ec06371b2f2de2f3
c632fa1801181d27
1ffafd15c1f1471a
1410fdeef1d2ea1e
43aaf7e0020632d9
0001d10ee4e31412
36f123fa03ecffd5
f8e9ebf1befbfc18
f408e9f8101136b6
1200d216e8012c25
3afc1007e71418d9
ffe9fd12ccdef4f3
0aec130635211017
fc0910f7e224f71b
e1da02001cdae4fb
e0fbeee3061ff527
1beb2606121ee0e7
0418e51d0fd92d16
09d71205f21dedaf
ebfae21cef281028
1eea0d2f26020dd8
0724ad19a9ddcb39
08232bdeb210f227
da38080cd505250d
05bf0e04fe5d1c0d
eaeddef4e7d7f724
3afb1007e71417d9
ffe9fd12cbdff4f3
09ec130635201016
fd0910f7e324f71b
f4f1e2cedd3be5e0
ed3be8f4c4141b0b
3fc0072243df3fea
09f4c81ad3f7092d
f3e422d90b2531f3
f51cf3f2faee090c
1bf81e1cf10a2603
0545dbfd07032a12
ff272d1f170c0819
06340efde7f8010f
1ff414161410ffc8
30db0cd3ef0aee0c
32e506f9ff2cfafc
120dd83dd8f7180e
221f31e40d12e2b8
a502e30f09da2224
f4f1e1cfde3be4e1
ee3be8f4c5151b0b
3ebf082242de3fe9
09f4c81bd3f80a2d
170f2735f9f5e8ba
e40ae816e1c80c1d
110ef1f70c0b0c0d
db4fd501d9d7cb0b
1e141ac0040304dd
1907bdeed7f8f330
3fd02aea2517f812
f203f7e601b401f5
1aead2f314ebf1e6
fef8fa28f7ef07fc
23172fdd1602e5de
f629ec1ec5f70bdd
0ac0110fea0cedc3
cd12e40bfb320f2a
d2e4fd07f81af9f2
4c1ae3b0e6fff229
180f2834f9f5e6ba
e40be916e0c90c1d
120ef1f80c0b0c0d
dc4fd502d8d8cb0c
01eb3714152cf7b8
d8e2002ad8bb0d23
06fd240e210809f2
0907db14d5183406
1ff01b04eb1ae9ab
0816e1cb05e80c1f
ed03dbe708fd01ce
d6f0b710200a2414
2bf13dc43ef905f5
0324caf0c1d419e9
e1e7fa2c0cfc08e0
f914d6efc22df3fb
23c3faf9f20510e0
ea1a111618ec0e04
22f71df42a103201
034132190fe6ebe0
00eb3713162cf5b8
d8e3012ad6bc0d23
06fc240e210809f2
0a07db15d5193405
200913152bf0ac0f
0410de03f200df3c
072c21e113330402
0824f743a1f6081c
30ccb0e4310613c8
03180d06ffe0fb0c
06d608f2eb25fa18
eb06d8e2f9fbe5f9
eb001eff2407dbe6
ebf9e6e417fd3218
24cb36131f4528fa
e0f5e9ebe9112d24
e8ff10daf21bddf3
fb28a504e31ffc34
facb15f9121119e6
df22f0ff1617e122
200913152befac10
0410de03f201e03d
082c21e114330502
0923f943a1f8091c
2f1d4f03521feed2
ec29aedd0dd60213
e7fcece328d8fbe4
0d1a0030dbdfe2ff
12e218e810042bf5
fd01ccebf2d8e93e
0fdb1afaf80719e0
b72bf72309c50bcd
1cc4f80b2dbf17c3
e414d4e30af4120e
0d1e15e72f07dae2
0f1fef2521ff2017
ee1108e8f92fe7de
120705fdf2f40918
0cd719fc14fdc81d
051c1fd8c8171311
2f1c4f01521eedd3
ec29addf0cd50213
e7fdebe327d7fbe4
0d1a0130dae0e200
3ce1fb1310e1f9dd
233dd0eb0c09e40b
3ef115f0e917f409
e90ce530ebf9e91f
38d30604e31401e4
1a3b012fcb2cf71a
e50b18f51b23ebfd
c83db009ecc6271d
47f300db2a460308
06efef1bfa080e0c
f90517f917dd2405
f31e0507e9021816
c2e4e6edf520c9d7
f7f0bef9db1e100c
f3010d383b1f0cbb
18f8e2f0d0de1b13
3ce0fc130fe1f8dd
243ccfec0c09e40c
3ef015efea17f40a
ea0de630ebfaea1f
17d8ee1424ea13f3
ff37f620b4e7f701
ead6fcbb18fbf003
e921df0af81e4232
fbc51ff510571402
efd2ebfa03fd2908
d50119e1b20bf8fa
fd08e5e3ffe6fa1e
50f3010b322111c4
033adb14fbef1c27
051744e21e11ecf1
060219240406001d
161ff4fc3af71117
dc2dc2e8f2143304
22f729082b0327bd
1c2cf0e8e3f81113
16d7ee1423e912f2
0037f720b3e9f701
ead7fabb18fbf004
ea22df0af91e4331
20f607fc071ff7ef
fe41d71513d73b13
15fd00f02dffeff7
f70fcbd2c65b3303
11edfd0bf4eaee0d
022ee438d414ea1b
e40df9cc26f716cc
dd152bfef9d2fb1b
2be841ce07f503e6
ed1aeafafefc1f24
13e400f60efe0b1e
230a06f4bed4d104
0806310a1535cb08
d50feafafbe2ff52
ca201000f12710da
0750c010d4051514
20f507fc081ff7ef
ff41d81612d73b12
15fd00f02dfeeef8
f70fcad3c75c3302
1ab3161810ecf8fb
0b08040ae518f847
010e16f5ee4c2ef4
04f6dfe8ddeeec0d
08151a18fd1ce703
f105163810f7f918
030128f9f8e5eee0
150f1932d505170d
03181704273fe2f9
cc430a11d031e210
0fd219381f07ffc8
f5150ef9e7fe34e3
e3ed18c50ddad3fd
bf13b7150be2fb44
f1d240e62bfac9f0
0940e81ccdd404fd
19b2161810ecf7fb
0b08040ae618f947
010e16f5f04d2ef3
04f6dfe8dceeec0e
dae3e507000941be
1de5c706ddf53f17
0bef38dd2df3c7e8
1a27edf10609fb20
26b716f52ef2f3ef
021fff24d8051118
4313f7334ef917c5
dbe9bffde6d30ff9
e3f21f141d12e002
f819181fe20228e9
12da1db9fa050afd
f922d72609f7261a
03f9ea020d2b0b43
121af015e3ff0146
1cee12e905f71b13
eb26ebf021ee1645
dae4e507000940bc
1ce4c807ddf64015
0aef37dc2cf2c6ea
1a26edf20609fc20
0406fb1527140acb
f52d18f1e1f65419
1cd7e6defc02d6f3
d240b82806140f06
eae91cd9070f2304
041de203b4d50e54
11ac2bd20dece122
0703dffedcd80e11
d029050827250de6
02f4ab01fefa240c
dde1f7ea22e509de
b3f4e315e9deea14
2ae00c14dde20cde
efefee0edb2209d3
f0f005efff1cebfb
192b0901de15062a
0406fc15271408ca
f62d17f1e1f75418
1bd6e5defc02d6f4
d341b92906141006
20fbfa1cfff8ebc8
effe042bfcfe0f12
0ae7e8030d2d18e0
0cffdb3bf009eeef
e714f914130809ec
e13bf1f719ed0d11
1df30d114ffec9d5
08e6ebfb03f1e519
f4de06193c230a0c
2b52e14dbf202c16
07b570cd09eff5f7
1b1cc8162a02290d
071eefd41423d9fa
d239e501c8011416
07f2041af3f2e1de
fb0ef317b906edf7
20fafb1cfff8eac9
effe052bfcff1012
09e7e8030d2d18e0
0cffdc3cf009edef
fbf7f6114feb13ee
164100f5e7fb2235
fdf6330322dee2c0
f80ae0dcdf23dbf5
23ea211c312d011a
1adfac171af70cf4
fbf7f6114fe912ed
174100f5e7fb2335
fdf6340221dee1c1
f80adfdce023dbf6
310af3fefcfff7f1
370ffce0e01ef4f9
2cbe13f62211efdd
cb270029cc200a07
11cf1ee00d12f3e6
3521e707d6002e34
f8f80ad1f2c6dae0
fcfce916aaf31220
d01d04f3001c02be
d15ded1fe50ded12
ecf4f0ec3ef6d9f9
f7f00111f3f63903
1bf83409041bce17
f64dc2fccfebe415
fbe607e6c80e17f6
21dfdcf406dffae0
3209f3fffcfff7f1
370efbe0e11ff4fa
2bbd13f62211eede
cc280129cc210a07
b5b8fc161717e8fe
f21efb3ddd000b04
21ff2d1303ff07e6
de1ef50a01fa4760
23e3f30be206f409
d134cd0fde0f1e02
2df705c70513fae1
01f007f6f8e02617
d0241db726ddff02
303bf913dec8fa0e
16e3e10509f1fdda
1839e011b2f30b14
f91c11ef4301f621
f20af8f5c2392617
0df945ebeb08060e
1c1ce1080b13f121
b3b9fc161816e8fe
f31ffc3ddd010b04
21ff2d1203ff07e6
de1ff50b01fa495e
efc211111b010efa
fe1cfb06ca1ffd09
15e019d2111aefda
16f10cdbc92331f7
24eff5dfe0e4f315
1f28c71ec9b717ee
fd081df518ddfaec
07e1fe1bfa1a5514
2ae313e31dedeead
e6213032f7bc0def
2aeb0ceb0721e0f7
cf47dfd6e00fff0f
f2de06ebdd0ad8e3
2301ee18e418f006
ef0d19d33005fee1
3e20bff1f5f9de2a
eec212111b000ef9
ff1cfb06cb20fd09
14df18d1111aefda
16f00cdbc92431f6
0a1424f921dcf1d2
f44fe532cdea12f8
0916db14261e0bdf
f6090a14c6f6e141
f0510eecee3505d6
130d2ad3eb13efff
0333ea41d2f1140d
e9c6e3f53accc1ef
0d00edf100f510f0
dd0c20f30408dffc
2510fd0de8f1000d
dbecf5bf07cceac7
eb3ac91e0ad60723
0b1423f821dbf0d2
f64fe632cdeb12f8
0916dc14271d0bdf
f60a0a14c6f7e342
dfcffec40dad072c
e9eedfd2ebcaf933
efb106f816f1d5dd
2a26ddecee003a0a
fac9f5e4e5fc0919
fa19e01fe7f31226
07151a9d1907e1d8
fd00ef0beb031a1e
22f0200a113bf008
e6de06d61dfeff14
25ec0afd0ef11feb
23f3eb14aae40117
02f324fe1ceade07
f7321b0ce93e2304
d9e208e247f5d3e5
fe2ef541f9e10008
ded0fdc40bad082c
e8efded2eacbfa34
eeb206f816f1d4de
2a25ddedee003a08
240c40fc2e17f2f0
fd28ef37c9dee941
0a193fe929ee06da
2029ff1ee8f112e7
0b12060e0516f0f5
053ed324f23003fc
16e43521f910cf0a
d2f92709e9fb09e4
19f5e8fe29e0d7cb
18371617bbd31104
e4e604cb15fbdf0b
fb30d2080e11061d
f7def3e43beecb0c
152f0016ce170c0f
fcd1e40fcefcfdf3
47d5da1f2c1d0e3a
240c3ffb2e16f2f0
fe28f037c8dfeb41
0a193ee829ed06da
2128ff1ee8f212e7
eaa615c2f8fdeb0c
fcc7e905f30bf6e7
f9f04e18311ce5e1
ec1e1d09e9fd201d
0bbc20c34af007f5
20390d24d4023326
ffe211df09d2dfcd
f114ec03df0123fc
f50101fedd00f4ee
fafad0f9f41929f7
23e9c9fc37fdcdf8
caf4f9e60f1cf824
dfb805060b1624d4
16d9f70fde1b0ad5
d20e19d1f127f706
1535f636d1ed0920
e9a613c2f8fdeb0c
fbc7e905f30bf5e7
f8f04f17321be4e2
ec1e1d08e9fd201c
d6ee3e0c211adef2
10080916f70106e7
13d3eff61917e7f8
0005cf24cc18f80d
0e0d270305350101
f546eb08d0f0fe33
09fd0a22f8dbd3f8
2a070c00d4133326
08fbb0b714e60720
f71aedf2adfb0de3
0dc601d20e0415c2
1f022c4ad7260e27
e0d515f6cee2d7e9
b834e0fce2fe2709
f4f82fd1e1f3def6
2cf9d213f50310ff
d6ef3e0b2219def3
10080915f70105e7
12d2eff61916e7f9
0005cf25cc19f80d
2013e72a47edf102
f809d7dfc6ed471e
e2e51fb907fcd7f1
24460118d4152626
fbe61ffdf5fedfee
ed210a30ea0b06f0
f4cf0adc20082214
fcf5ce33de00ed1c
fdcbd015effc20e6
0afcfc13f102f2cc
f8e11d19ff33f7f5
d62a1b38f5202a11
07d3350a1e07d2e6
4d050b0ef3173c30
f63010d0011806e2
ff10e12fef431fea
2013e82a46ecf102
f809d7e0c6ee471d
e2e51db807fbd7f1
25450218d5162625
fd1202e82338edf7
0cfcee21d9280cfd
e9c0140b01f4b7c9
2f272418f4f21ce7
d5c40fbd0c05ced7
f735b832cafb00ba
f6f025db07f6fed8
e4f62300d105e418
4b14cad208e9fa1c
0c19ddf6e3e9ef37
02073af422cd02ed
110bd301fbf3fd00
01d2f70a0bf1cfd5
1d2c3317cd0611fc
03ff2be8fddeeafd
0f15ffef150b4206
fd1201e82437edf8
0bfcee22da280cfc
e8c0140a01f4b6ca
30262417f4f21ce7
cb0cfeea1c11e7e3
f023d5e9c2e62d1a
040b17f93feed737
2612e81cf0291c06
eee51e031bd2d0df
d124de16de111d3a
e000ebb2071bf802
c20f040ee6e63cd2
c6ef31f735cbdbf2
f81cd1ebd5c922ea
f8f3fde5edfd07e9
123822faf72de82a
05dff3f1f422051b
1c081523f9f8da2b
0af21bd4e0d7dafc
06262033fb23eb18
cb0dfeea1c11e6e3
f123d5eac1e72e1a
040a17f93fedd838
2611e81cf12a1c06
18cce8f9d0e8c3fb
f61ce921f7f52602
f7f505f9201cd2ec
37fd22fcf3fd2e14
f2eef1c107f3fce8
e216033011fb04fa
dceffbfd06110fdc
14e2e80de2290601
fa0c22bb3a2fbded
184cdc20fb250e2e
24fd1f01230cd3f0
0d1cec03c61e2be1
fee5125821ce03fb
1056162de70316fd
e71d3af93bf518f4
00120a46fa25d1e3
17cbe8fad0e9c3fc
f61cea21f7f52602
f7f505f9201cd2ed
37fc22fbf3fe2e13
1014f4ec1efdfeff
fe55a0f0cc2a3115
01e72ff1400be4ff
0c2016feec04481f
e2fef7cd0edda0ec
09edd817b3df0f1b
07cf10c1fcdc2500
1d0a05f2f60d1b13
f113fed0e117fafe
0522d624e6ff2905
0d18f0f01ddee4ff
312a0c3ce10beb06
d8e4f6fdfa25f0cc
1a01f6fffe4404f9
0ad3c71ce7fcf41a
df23ef24f1f3e6e1
1113f3ed1efcfeff
00559ff1cc2b3114
00e72ef0410ae4ff
0d1f16fdec05491d
eb2410af27f0ee11
34260c20f2effdec
fbdc0feb190504fa
082c26e6f80d2e05
33eafedf2adcc7de
120a031cdff4e11e
f6cf4cea06e922c7
ff0d1f27d50f1816
eb0c14c211e6dc0b
e43720e31c180730
04ca24e51c00eb13
e5f0cd0afc1535f3
c7ea0b160c2600e3
dbfaeff3cb0a1124
faec17fcf8eeb81d
62072730f20f24ce
ec240eaf26efee11
35250c20f2effdec
fadc0feb190504fa
092c26e5f80e2e04
04b020fa080bdf26
cc2102e7ed0d0ff5
e3d8f02930e8e213
0331053bce1123eb
e0ccf7fe011aefe8
0ed0d5190412f310
e5f408fb14f7cf12
07f20f47f0331a2d
f0cf10101f1de023
c923f2550026ee05
d81613cd0705fac3
2dd102d2d1ef2e24
e401f4da1fd5eeeb
16ffc83edc01000d
fcecf2bdf6f701fb
033a14e90419300b
03b020f9080bdf27
cc2201e7ee0e0ff4
e3d9f1292fe7e314
0431063bcf1222ea
f4073fe31cf5f92e
e417e30bc3350b30
2bd30ae00f191402
03f92509eb17f3f5
e1e717fd09f1b90f
0b1e2c05000e040f
db1018c92edaf3ee
fb17451bee1617e9
ecbbc8fc09f8ba0b
011bb10b1206182c
0ffa17f4faebcbd8
fc192409f8d71d12
ded713cc14e2d9cb
2f01f71c9cf6fade
c3010cb9e5f904f5
0d02dfe0fe0117e5
f4073ee21cf4fa2e
e417e30bc4360c30
2bd209e010191401
03f92608eb17f3f6
fcfdf3da3de2e502
1015242f23c9fbf7
23ec00fdfaf0e7cf
ed56d60aeb0be7f8
d0cb08fd0627f216
f91cdbfbf21df9e9
24f6dbe3000de9e2
280a0b4ffa12461a
d6dcfaec0fedf2f6
0dd73106f31df2e2
bbfa10ebf2ffeefb
280f0e27d517ff00
07ee2e0824d591d6
e7240bf5e0150ce4
f2fe17ce23d2edce
1de7ba08ce092ee5
fcfdf3da3ce1e502
1015252e22c9fbf7
23eb00fdfaf1e6cf
ee56d60beb0be7f8
d9f41cbdf8ded116
f20d121cdf042305
15eff0edf8e5dde8
f125f415e71c04fd
e8dffaeddb16dacf
e30c2a0debfff11f
e6e51b2901f3ecd7
1902ac3af6ec13c5
25feea2d06fef3fa
18e9232fff032304
c8ce07bd22d8ec0f
27d20f05b91e2b02
a4e20c0634e5d6e9
fc271be9f0defcdc
25e928e634d9fb04
1e29ea4afe1ff906
d8f51bbcf7ded117
f20d131cdf052304
14eeefeef8e5dce8
f225f416e81c04fd
f4cde000fcfff706
fd0aae0002f619ce
1cfa00d52edddc00
d7ffed31ba27210d
e9fa14cb301500de
21271813103516fd
f5ea02c81fe5e90e
ff272536c3e413e7
eedcfbfa2f02d3b8
07f5fcfa0af636f4
05e9102012f81aef
2bfa1b2a2a3a1b06
ffdf432fdefb0608
33f21707eb02f7d8
c5ef02b5ec02ebe2
1e071a0ed2333b18
f3cde000fcfff707
fd0aae0201f618ce
1cf9ffd52edcdc01
d700ee31ba29210d
05ffe3b1f801d740
17350202d5ef36f2
dbf01bec10ff3323
071aea15d82616d9
cef0e30105f3dccd
e1280a04cb23fff2
d3d0ef0d1628e9f4
2d15f23cd923031c
ccd82ceef0e6cc13
fa05d9edeb0920e2
4404e4f8e5f4faf3
244307fe101f1e10
ef1de1ce0fd109f9
f0d6e24de4063747
160f06fd03f7eddd
3908091ce0121904
05ffe1b1f802d941
18350202d5ef36f1
dbf11aec10ff3422
071aeb16d92716d8
efef0bf3eff0f3eb
08250c350e05220f
f1fd2ca814fa011f
4ffefc12fd0a2c0a
0ff8ef02f3c4cd0c
1b26283e010b53e1
17d9fef10638efe0
380addf5cbdf261e
09eade2715f0f3dd
d623fd03ec2d15e2
dd141decf3ede002
1e353020d321320e
e63b19bd1ed7132f
032b100dd537e335
fb02000324eaf602
1413e707e9eee9cf
eef00af3eef0f3ec
09250d350e04220e
f1fd2aa714f9011f
4ffcfc12fd0a2c0a
c120dfd73c18a30c
2bfdfc27f6321df5
d5f3e70002130eec
cd1bfb430631fcdf
ddd31ebef702b703
3d20f210080726f7
e6f3f4011fc2d906
f12a0607f81021e4
1006dcc92c050b07
eb0ddef9e8d204f6
dac4f6f036a603dc
0f29fc18dbe1dc20
faf2f5f7ebebf2f0
0a0f05f6de251003
092b28e003bde3fc
0f04ffed21e42402
c122ded73c17a30e
2bfcfd27f7331df4
d5f4e70102130dec
cd1cfd430731fbdf
f90209dfffecdadf
3c18d9edfc13fd14
c9122ef02ccef8da
08e81a031108f1e4
f2e324be0befee28
0708f9d6fc18ea1f
fcc71cc828d818f4
12101221de104406
dfe5f4e712fe1513
12241ffbe31c5723
ecdcf2c2f1f8ccef
0dff1725dcf1a812
fe32e4f020fad02a
ef071809f52a51df
0fd91cf5f408c912
1a25261ffdfc34cb
f90208dfffecdae0
3c17d9edfc13fd14
c9132eef2bcef7da
08e81a021108f0e4
e2d8fbd1fa0ef2fa
28e2f127d6400ce0
e59c47092beee60e
2c371a05e327fbec
03e4f0cadcf9da02
1312032bf5f33c2d
18e4ffdb22f0e420
3b190b3ceb352621
012122040510fa26
33fdc6072a181810
28cbd8dafa0419d4
090a1a34ed0905e8
ee10ecfe14e0d321
10db2d1810ea1a0c
ee1fe43332e7eb00
fd03fcf3d82b1301
e2d9fad1fb0ef2fa
27e1f227d7410be0
e39d47072bede60f
2d361a04e428fbec
c41ed7f541d0c5ef
f2e70908222e0808
2cdffdfe1be00a1c
10141213e10700ff
03d80fb048f7022d
2d0b0c050402feed
d4fe0fc0d606b60c
0f150207eae616fd
26d50fddf9cd1422
070924160bf02ded
f8f02ad712f5dac7
481f1e05ee14f61d
f2d3eae2fff3df05
54ecf00a002219d2
ccf6081509dddc23
d2f9f60ddf0b2254
c51fd7f640cfc4f0
f1e70908232d0808
2bdefdff1adf0a1c
10131313e10700ff
f307ffc6f208e509
2e261518032c1ae9
f7df47e618f70bf2
fd0c273309384515
e0c5e0e149e3e22a
152d1923e43e2ff0
0718002712dbfffe
1b06f903f01a02ea
eb1a0fe80fcafe3d
17221810e9c302f2
dc17101d100ebde1
2d033020da101df5
070a09bfddcc08bc
0625e2fa092b1d06
f410d21c020cefe7
0519ea42fdca02dd
f307fec6f208e509
2f251517042c19e9
f6df46e518f70bf1
fd0c28320a384514
efe95aef0cedef04
1e3de513e52a5008
d50ffcf20bb0ed1c
180a100bce15dbee
03ffeef32ef4ddea
120def2be3fd1ef6
e9d7e6dcc4da000e
19ea0122ce100502
f5eeffce18f1dc24
1feb0a0ef3053f14
08eccff619040d3d
f0342b0efaff12e4
d565e301cbece507
2608f92611f7ef20
cbeaf4e31400ea16
d73e0cf007212940
efe95aee0cedef04
203ce614e62b5007
d610fcf209b0ed1d
190a100bce16daee
ffec00a025f1f3fe
19edc3162df926fa
f7251acf28f5d014
09280c1336491e22
e70f08c0e8e6f02f
330f30f9d7182100
e6e8e6d119dfe0f7
42fdf10bda19044b
1a03fc17e922c3f9
fa021643160e2edb
fdebe3f812f1ef31
092d20e6dd30f23d
f4ee0dfd2ae01611
271e251efcf0ecd5
dfef11101df2e60b
120515e8ee170ccc
feecfea025f0f3fe
19edc3182df826fa
f82519cf28f5d015
0a280c1337481f21
d2d6c0df0c05efec
31e7f2fd1a0232f2
17e0010223b3061c
181601dd07e523e3
1cf90cd93b08f32c
0617fc03d30223fa
bac9eb1adde7dc0e
032915040c2d131a
13020aca22ccfef7
10ff04010df1e817
cf0401cbe8d2cc04
00e6f921e9131bfd
e84e14b008c00336
13051505cb0b0c1e
16e1e406fdeae9f3
5419135403f71cdc
d1d7bfe10c05efed
31e7f2fe1a0232f2
16df010221b3071c
181601dd07e523e2
25cbf7e520ff0026
ee02004d12382809
cff1c51eeaf106f9
0ded0315faf931fc
def0e404b1ffc52b
14fdecf5142e0c1b
c1070fe62de7d44e
fe1422fa1d23fcf0
17ddfcc40c191203
2e10f00f2223f80d
fcf015f104bd08fe
03f30821d313240f
ea1d09d454fbc62f
241d2902dc190d14
bdf4c7fa07ffdcf1
1df5d924c00b0afd
24cbf6e520fe0126
ee02024d14372909
cef2c61feaf106f9
0ced0415faf931fb
c51b01ed01de12ea
53f4060335224906
e7efefb717cddbcd
ef1c1ef7110d1501
06def9de0e19d901
0712212f0a101035
08ebd8130ce7e33f
12efe736d25c40f7
ded917112b12ee06
1ffc12f9f600e408
f20014defdddfb15
f31c4c40f71317e9
d0eed0093aef043b
0ddaeff62b0ef4e5
eefe1c0528eaee23
060de63809f018e0
c61c01ed01de12ea
52f3060336214905
e6efeeb716cddace
ef1c1ef6120d1501
0cd408f72de8e9e2
ed25070a05123507
bc0604f702eb17eb
e0dcebf6eb3bf9f7
d2ece8932419cd34
0adb17f8ce1c3f1b
031000ed14f9dd0b
11542a050dfc2ee3
11e7e3fcfc02d81c
55dc130506001e0b
0304ea001ef9ed17
251609fcf92afb14
c6dd0aca16f83411
2304f73d092a21c1
ef2402efd6e9151d
1d031d1432460eff
0bd408f72de7e8e3
ed25070905123506
bc0703f702eb17eb
e0ddebf7ec3bf8f7
c624dc0bfaebd416
de22e5ff0f140dff
22ef01fc39ccee2d
39f50a481d2224db
df0424dbffc6e407
f3410b121901380d
af0908ccf8e1e5fb
1bf30728f7e608f3
d5fd0def23d00c08
26330ee5fd0e240b
d8f6fae333ee08fa
f2063925090621b3
3cf7eeec07df160d
14f92613ab0cec1b
f31af816c918fe11
42032a0607173710
c725dc0bfaebd516
df22e5000f140dfe
22ee01fc38cbef2d
39f40c481d2123da
1ce40b0e15f9d00e
1e1be01cb81908f7
f10207dbe0d417e0
fdef09fc2512100a
f540d0ba34ecd9dd
13d61dfced0136e4
c70d0cf6f4d20322
22f60d0a094c3a05
d604d60e1e0ef638
292d0d26f91d3117
f7da24cdfcfa0227
f7eef30f232731c7
d80de8020e0022e4
193b0b12232b28fa
11e5b6d504f31626
3c241a02e8e3fde4
1be30b0d14f9d00f
1f1ae01cb81b08f7
f10207dadfd516e0
fdef09fc25121009
2600edfe2bebe4f8
07fa2c04104133ee
ce1ce200e3e6082e
070cfb05fb1feeea
d7f3dd320d1de70e
34c0f82e1c1d30f0
c1ef0cf804ccdf13
3b341d2bfe0fdebf
0211d9d8f201ee08
ef50cc0ed8140ef8
0c13cbf605dfebf0
32120f1ed6d616fe
f00e12ed1233cd01
1f19e9350528f1ec
e9dffd070ebf05ed
00da283d1f352f0a
26ffedff2beae4f9
07fa2c04114133ed
cf1de201e3e7092e
070cfb05fc1fedea
b4e1f7ed31dd0821
281cf6fa22060cc0
e0f7fbf3fdec0f2a
1816c42f03f515dd
f414a9fd2dc9081f
eae86505010406ec
ddf50ef00be1d200
eef2fdf3e0162004
2ed2d3cdecd40fe0
3819f613e80eed05
e314df0ae2f7d522
0ae707241d2629de
e212dff305c0c1d8
1dfdfc18fdf20fff
f90d19d63614face
250d070c362332db
b3e3f6ed31dc0821
291cf6fa22050bc0
e0f7fbf4fcec102a
1816c53002f514dc
28faf0fd15cdc606
40f6ff0fc9ff0d18
1bf4300af1ffd90e
0de60c25c34314f6
b622d9fee607e6ef
0f2b221708153be0
081f0be0bb2c1048
23f237282af918e8
d71be60039d7eff8
0b39102eff0c2f11
dee6efeceffe0421
fdfbf50ee62ee1df
1bd5ecf2e3c6231d
260af401ec1feaf0
b71bece9e7deed14
2a0928ffeb192f0e
27f9f0fd14cdc607
3ff5ff0fc9000e17
1bf33009f1ffda0e
0ce60d25c44514f5
c217f0fe040a0bf7
1305f537e8203001
e517e9ebf0d7272d
2a3105222c2d0ac1
e0e7072623cbbbda
dbfceb0f130b0bf3
e6e3e4d002c0ea33
3f140a364e4cfbef
01fcfad3190425f8
21f900de09e622f7
e431f50e430502fe
1d0f23ef0adf260d
1df4c5fdfacde11c
16cb2cf1f11211e0
0606f7ef11f4da06
191d0f48f20a1ae2
c318f0fe040a0bf6
1305f638e8203000
e618e9ecefd7282c
2b3006222c2c09c1
260a17f70ec21d1f
1dcf104227fe1ace
e601d507ebe8d9f6
1a0b2bdf140831ff
e9e91b0af5e3f7f4
1c0038f7f0f607d3
f6ce071b0f16c4e5
070ced35e916ff09
0f11f90007a3f7dd
27f20c20172d0fec
12241e00f6e91332
3327470cda1714f9
cf0bf2bbfaf2f40c
1ff90217e8181d24
b228e7d4f00dfa42
09363314f21107af
260916f70dc11e1f
1cce114227fd19cd
e601d508ebe8d9f6
1a0a2ade140731fe
e310e3f106eff7e9
0f12161715032df6
fdc1daf91fe108ee
1d0d32f6fc0deaf2
d202d8c7f0e5fecc
38ef3056f01c1cb7
f1e8eef510f5d72f
d3de1ff6342b33d1
0a2806f1421fe304
101e1101032328f3
b0f5f4e3f103fa01
0502fbfd2337f9c8
10f32c02fe0ed721
50012f09080add14
ed2e3116fbc60439
0be2fc1bf7320dff
e311e2f206eff7e9
0f12171715032df5
fbc1dafa1fe008ee
1d0d31f5fd0deaf2
ea07143d25e707f5
3d002ef81e0cdd12
dbe1eafc0ce1070d
12110334ea26fad2
cadee234c5e2fb03
27210430d40d22cf
032ef5f9fef0fc0a
29d0ea0a1733f8d7
d3f3ffb6eee3b516
2fff1d07df1b1308
2322e6001ec70710
b6023b12ff282403
e70cf32a0913d31c
1d0af539280a3ae6
eb01dfeaee0cff24
07f1205214f20bfc
ea07153c24e707f5
3dff2ef71f0cdd12
dae1eafc0be1070c
12110434eb26f9d2
e6beebf7eef1eb26
171d06f806e82214
f9e2fcc9d9e7f02e
34de1f2bedebfed9
0ef8e92e0bf0cd1d
080206ffa822d1cb
d304edcff3f7cc2f
0fef2a10020e1de1
f7d2acfb13e9e6fd
38e411f519231ffa
f20e07dd12dcfa04
0df903fc20273325
e7f52bde10060a06
f5d005042d18cfc5
0a46e2d2e7d1f0e4
48f716ee0842f008
e5bfebf7eef1eb27
181d06f805e82213
f8e3fbc9d9e8f12f
33dd202aedebfed9
d9151ad616e0062a
4cd60d20f30d0bbc
c1dee4dc09de4102
fa1ff6f1e8fcfa05
e7f2f5d2efffed0e
08ef05db270f26e7
fe12fab5f1ee112d
fb10ffdd0b442111
05f6cff9becdf70c
3b2c062414f52100
dbedcffb28edcd05
face26ece9281e09
ae1fd7fe0010d51d
1f090c04051becdd
4c15fed900dbc2fe
06e330ea0b08efe4
da161ad515e0072a
4bd50d20f30d09bb
c0dfe3dd08de4101
fa20f6f2e8fcfa05
d8f03b12010813fb
35040afa011641f7
d6f9d1e5f7d5081c
4dfe09e5f01a0ac5
dbf608bdd8effb23
f2ed21fcf51934c9
04dad6d7fe0f0739
f6030df0f7e910e9
0b0be7351bde00fc
23d9494c2e46e6e6
061502ff14e71606
04c8050ff4292b2d
a6e8f4d8ff07d014
0307590c234007f5
100cf5fffe04e9f4
0af0ec1b1c14fdf0
d8f13c11010813fb
35030afa021541f5
d6fad1e6f6d6081c
4dfc09e5f01a09c5
fe2becedcf0de2f1
caeff31ee02e3ffc
a5f3061322c7db17
200219fd120adfcf
0cf9e63a03f60ddb
f2024f2d0c29e305
d3f20bf01cfdea0e
0cff3d0cfd55f3d0
1401e0f3fc13fe20
40fe022a1c021803
cefde3dedcbbd01a
f2fef409ff23f3d3
9bf5e8f7dadb012a
19e90a070a1af6df
e6220ad9011dea1e
f5f320e8f5dd2401
fe2becedcf0ee2f1
c9f0f41ee12e3ffa
a5f4061321c7db18
200219fd120adecf
1010f9eb22fece03
08f51713320ff20e
070ad5f60cd91408
1efd35fc0e02f311
e7c8070f03c62709
06ebebdd1b35f3d7
c21805c54010fa04
0d0e191709f508ce
d206f91cf500f62e
18df1d231337f906
0fd0eb0c00ed020d
20000d52f2504ed3
e353e5ebd1deca1b
30dd1cf1361afee2
eedd080212f0c107
12f73c000cca00ce
1010f9eb22fdce04
08f51812320ef20e
070ad5f70bd91408
1efc35fb0e01f311
222604dcd1eff407
1ff01a12f106f7fc
f90ddff3f5cae8f6
030c01eb0a25351e
d2ef04e33cfb1e28
2b391efdd50618e9
e1fac6dfd516d037
14df1b0c0e00d9ea
d914dbf2f2ef0921
29ead750ecfe0410
b2ddd2fd00e7eb01
dddd1fe2122127c3
0223fd17babb0f1c
06f7e6fe06fb02d5
0c11c033dddd0340
34011523ed291619
222503dcd1f0f407
1ff01a12f107f7fc
f90ddff3f4cae7f7
040c01eb0b25351d
f2f50a0e18f4e91d
3214fe0ff43717de
c2ddd9e8e80ff40d
ff00122f06fc0ef2
0026e91c1d043801
0b133afef5fc0de8
da17ea14fa02e8f2
0bb2170527460af5
cdfbab1becabd722
dae013dee4f9e1ec
d0f2bfeaf2f1fc66
3aebdb2e23070607
f915f6bfd7ef2605
e403dfff043a3608
d708fce9f8dbe335
f3f61b0d21f50502
f2f50a0e18f4ea1d
3213fe0ff53716de
c1ded9e9e90ff40d
ff00132e06fc0ef2
0200cf10eaf508dc
e5e0fc153f2b0aeb
e626e2fbbedbe8fd
190c2b122224fde5
ffdad72633c5ea14
3dea1908d71710d8
09e3ff1f2f1c10fa
29f70fe125091fba
caed11ab0f070119
19084b1e2222f7db
e92b010bed04d019
260414100cddedff
f7050cf5f4daf5ed
07df3f1be81938aa
0150fae7f4dd0b1d
210eea00051ddf05
0200cf11eaf507dc
e5e1fd153f2a0aeb
e727e2fcbddce8fe
190b2b122323fde5
f415d2fef529e8f7
011f40f320060bf6
0a40f94000e5ef0c
2be3371927f817fe
1dff1b1123e3f601
24fb0903f91f0fff
d401e3ef85ec0547
2e01d13d0e1af3e4
000e0adfe8df18e7
0c07faf8d7050e06
ea19eede1adce941
040327e92531fc07
023acf05ffd8f510
12f7fb2c0fede4eb
e5f9c80020c7fd4f
4a18290ffd0918c5
f415d2fff629e8f7
021e3ff120060bf6
0c3ffa40ffe5ef0c
2be2371827f717fd
f9f0d3d6f4ecde2b
19cf1cef3d251807
142305f426c409fc
22e303ff14111fca
07060918c9cb01fd
29eb2f11311c0fe5
02ead619e5e1e433
3ed512e0ee1d1a07
fcd1edc4c4263205
08f25f14c91bcff0
2720fa2907ef1f0d
0cf503f5eb022edf
c3f3e408f9fcf227
1fe2de3af3dbf2ff
ce1312e9effaf718
1c183612072612da
f9f0d2d6f4ecdf2c
18cf1cee3e241807
152305f425c409fc
22e203ff14111ec9
072421dfd5f7e045
0ef32bf70c251c01
031ccee0ece11627
09061b2b09eb0cf3
e230e11ee3fee825
20e81af9cff5c7e2
f9ffcedc05d60b04
f41bfcefec20d2ee
a5e1f2df25ef2819
23e20de942fb0c07
c83a12f4c209d230
ca191210211423e8
c0f70f0adfcbf1ee
010315cff6291ae5
1538b21108efef16
2a0d1820fe1e0704
082420ded4f8e146
0ef22bf60d251c00
031ccde1ebe11727
09061c2b09eb0bf3
f409f6ffe4062207
ed001914ea2cdae4
9bec1cfe0202031f
1ee1071304190feb
04e408f5f0a7ccf3
25d1f4f3f95722f6
1817d5eacb12dc2d
30d61a11dbc017df
fb04c5dc05d9f80a
1dd3ece91217f402
dcdfd70fd0eb1b20
e6ee1eeef7d500e7
dd26d704c019f50a
07fd1bfb301717ea
34faf40dfdcb0622
3cf04b19f51eecdb
f409f6ffe5072307
ed001a14eb2ddae5
9aee1cfe0202031f
1de0071304190eeb
b21ce1241ff1e80a
0be32520f3002005
cd04f2f5ddf7f204
12e820f4fa000dd0
00cccd2107e3d4ef
ecfa2113f11903c8
e21edcfbcefbe51e
1e05412b20fd04fb
c90b2026b009001d
14ec0d0ddc12dae8
11efeafa22d12416
29122bf70937e5d0
120ffc04bdd8fb30
1ad1f442ff4eeb0d
f94ffb030704f616
d402f6f54fd8f9ec
b31ee2251ef0e80b
0ae2261ff3002004
cd05f2f6ddf7f205
11e720f3fa000cd0
085ceeeb00d6f117
1df72d0ccd2cc7e3
f0070117b71cee05
dde6c70f1f00ece6
e525c508fd0be729
12fe29052321fbd9
d7fcfafb28e0f6ff
28f33dd2d81dea1d
cbf0f912fbc5fff7
fe1e1727330fe910
0207f9f4c7091d26
0f0d37dd292919fe
fb14dcd61f04e638
0ce70d0f2a17e8f6
f60ee8dccc04bd46
28e7fdd9f1f919cd
095ceeebffd6f117
1df72e0bce2dc7e4
f0070217b71eee05
dde7c7101f00ebe7
e600fed0f7f10d16
01f6fca5f42315df
1105de07e8c30ff0
33d447dc2be6e4f0
c5f01305cd1bde24
162f1109fafefac1
d921fc25f3e5d61b
08df02e607f5e2c8
312c09f7d5d8e422
1e0f1d0f1737dd12
f30aa9d823fd1305
15df0cfc10140cfa
ee1ddbbef9f9d6f7
e7d145260032df1a
d6ffeefcfcfaea47
09f2f1f923fcfddd
e600fdd0f6f10e16
01f6faa5f52315df
1205de07e6c30fef
32d347db2ae5e4f0
d923d2dbfcc30017
25150b0b1b2d00c6
0512083b0bde1103
14e40e0b1617fe16
d615ecf0e33f2258
09041fdceff719e3
b230e2f205bef12c
23dc1d08260f3316
fe0ee9f60133e25d
000cf0ff270bfef9
2e220920fcfa1b0d
d9092b04f31b22e7
1a15f6d1e9c114e5
100f2a010df2c9f1
e325fcecbef4fcfd
2ffd41d00f0e02f6
da23d2dbfbc30017
26150c0b1c2cffc6
0512093b0bde1103
14e30e0a1616fe16
f518ea06deff1de8
24ee12f0262445d2
1612cf16d61df60f
39002602f83b0100
fdfe023314ef2739
02ed1f3404ffedb6
d539a90910d50d09
0d1a13c022ece9b0
cf06f4f50a01d80b
1702dc0df93d2bf2
1f06e6e808ccedf3
dbe420142626d5e4
f81507f40b16272a
270e061b450219f7
002ae121c7fc1511
22cf0b1e07f5071e
f518ea07deff1de7
24ed12ef262344d1
1612d017d61ef60f
39ff2601f93b0100
0930ead60ef00325
0c1b43fbeaf41eac
ea02e02cf30b0d47
07bb0ae3e1510222
062cec09c72e070d
2d16edfc161e3a1c
fcefd5d90ce525fe
d11411191ef6e12c
e51bda03f4c2212e
0ede19ef140b07fe
c007e70af8d2130d
10f0ebf4fe070202
d113dc23b903fa28
00f13d0cfff9f0dd
f408eff7d5fbe038
09cdd90f3b13fbd1
0a30e9d70ef00325
0d1b43f9e9f41cac
ea02e12cf30b0e47
06ba09e3e3520322
