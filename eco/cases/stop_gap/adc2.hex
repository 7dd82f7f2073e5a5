f2d5dde422effc2c
fe063c22f0f123e0
eef5ecdf00ed00dc
ee0808ca0c3032f9
1ef40be942d40ee9
1d13eb48f8152cf8
b5150becfdf1eed4
0113140d12f0d707
d808fcc2e1f0bede
1d0c240aed640fec
b5f4fe1ddfd9f111
1e22f50c0dfe12d7
fde5d8ea45f11202
f3d8dde8fbfc4acf
f225eadd0ce4fe34
0b16120ee722ebc8
96dbe802f4feca27
1d07f2fd10150a0c
1315e0fc1309d1fc
3c2b0a11f9ffee0b
9418f419e5dad411
faecf5f918ed2af6
fee0e9bfeeba03f4
dbefee2ff63332f3
0dc6dd032def14ea
07dd2e4c1524f511
ed1205ef2a10e50b
ffcb0305f4e334f3
c4e1f5d918dadf35
f225f810f633fbf7
f9e605db1cdbf10c
0b16120ee822eac9
95dde802f4fecb28
1d07f2fe10150a0c
1315e0fc1309d1fd
103905f8e7ecf8f4
f1140d1e20d4ed06
2be6072eda1315e1
2301f0080fe2f02e
552011eb22ed0c02
02100ef4f4081610
ff073739f42c0a3a
090ff2b20c01bfed
2ff208600721ebfb
c4e6f9071fdef009
33123e3ef3ed39bd
e3faff1dcedfd6f0
05041df414253718
f2d612fb21d5fc2a
f802d714000f18c3
f409e4e204c8fdf4
123905f8e7edf8f4
f1150e1d1fd3ed06
2ae5072eda1414e0
2301f0080ee2f12e
18ff1639f4f4421c
d9e3dec71ce8d8d0
0a0bf5f505110ce1
f50f360b2fe0fd1b
ff0c2626e9011fd4
b5bbc3d00b15f600
330bfa0ffa15f4fa
d8fdd9e2e41bc838
01fb17e0c817280c
0edbffd42afff60e
200307fc00430bf4
0ef20aea0cfa02cb
1ff204f71d2ef0c0
fb0de8c1dbbfff29
f2dbfddf38273c0b
d116fdf3fed8181c
18fe1739f4f5431a
d8e4ddc81be7d7d1
0a0af5f505110be1
f50f360a2edffe1b
501dead4f01243d8
e8dff2eb15f31019
2727feef1b0b1b1b
d5fedcd6eaddd504
efe20bf9ee18091e
d124c204080c0e1f
07cb0e4c0e0203d9
e627a9090dcef3f0
fb0bc1efdb1408c8
0fce17d5f100e0fc
1dfc341e0e3316ec
c210d7c7e4efdd13
f20aed3df42513e2
07d5e4fcf4e3fcf7
fd390300ca172110
e01824d418f60413
501bead5f01342d6
e8e0f2eb14f21118
2726feef1b0a1c1b
d5ffdcd7e9ded605
12f11c32395018cc
0c0fe5fb00ef0e43
40edfc2af41917fb
c8f7ecc7fae324fb
2d12fbe705172118
fc1604d90fd702ed
23ee23dae409fbef
1bd4222609fb1b06
f6031015061b3f06
efca0ef3fb0afb22
260633220815e8ef
ec1f1603ffdaae24
05f0450ccfec5514
e9f7dbe009f4e5fd
1e271b14c923dbf9
e6f323cae404b21c
11f11d313a4f17cc
0c0ee5fbffef0f42
3fecfc2af51a17fb
c8f8ebc8f9e323fb
3cee223205d8f8e8
d118f0c212e1f007
08f12924e21a1923
e6e2f60b14f9d8b4
27382605fb1ede06
e6010e0c13f6021d
11fef14102e20dcf
f628b517000ff3fa
0102fffe022f03f7
030505df05d9e23d
24122205f41f0ada
20f402dcf6b7a4fd
03f317d90a2604ef
def017c0e419d10d
f7fbd610fa3edce6
bbddde0ff5d1cc35
3ced223104d8f8e8
d218efc311e1f107
08f12a24e31a1a23
e5e2f60b14f9d6b5
f2dff80ed5fcf3f5
c52bf30406d1d6f9
20e527ff11e543f9
170bf5efebecda0e
1de9e528f11ef3c8
eadcf02cde02e60f
1f0112592b34d9e7
eaeee81f0809f3fe
1e3e0317080a5307
d8e3fb1022d7dbee
13fd4637fceb0601
cdffe2070713fa30
3230f71c04200ed8
fd1dffed16e208e2
f5030227e4691c0f
05f9ead8fbcf194a
f2dff80ed5fdf3f5
c62cf30405d1d6f9
20e527ff10e542f8
170af5efeaecdb0f
3b1700f13d271504
03ffabd20213cb1a
02f1120ed7ee1d1e
e516e5e7e6f1e001
f5020102f02cecf6
d533f9f51dbc0c0b
33f9f112ede913d0
0bf210044dd5f226
51e7071ee00e0fca
06f30ef0c1d2c208
0101113243d930e0
ef08fbff33dd0df9
fb2a08dbf7f8e4d6
d006d1d1f9c5d804
12232f1512240f00
e9e604e2f6d613f0
3b1600f13e251504
03ffaad30213cc1b
02f1120dd7ef1d1d
e517e4e8e6f2e001
f334fd31f210182b
f531ec080608eef7
5a1f08140f130bc8
bddccff4ead3d1f7
f8f2d612f9fc08d3
e80c1eef0ee50419
ea2c19f52b1d33ca
d2f3dadffedcbb24
e9fa1b000e0c18fe
d71ff6051ee9bdea
fafd0912f8fd16b6
e3e0d3f2f0c7532c
28ff03fdfa1aee0f
fb08d7ebedc80104
15e40228d63d05f4
e12ce6e2103af7e2
f434fe31f210192a
f632ec080608eef8
5a1d08140f130ac8
bcddcff5e9d4d1f8
0e042626052109d6
f0fcf80304e51b15
1c0b201e220339c3
0a37e2d602f0eb18
ebfb1921ecfec902
d6f61a0703300e26
2fe63f161f532aeb
dbf7160cdd13fefd
170609fa01170517
f8d52cc9f1ebb8df
ed0308f4f10856fe
1301f0f304bdf817
35d02b11281cf6c1
dfedfb0722f8c90c
0b0f0e29e8221005
a4f3dc0637ca1dfa
0e042725062108d6
effcf80303e51c14
1c0a211e220238c2
0b37e1d602f0eb18
200c3bd409331af2
cce1e5e4e619cd1b
08e9cc44072700ff
c51ce6a901d2c6e5
f1e4d62afb160cb3
f6eef522ca10f614
070110ffe81f3d18
f2e8f7fdf8f0ec38
ec09f908182021bb
cdfac60b0aef001e
0d0c17f2fc1100f0
0a39cfe521d72dd3
41fe1006e91a06ff
0813c7c6fbf2ef0a
252eee15ebee13ff
d90cf50f04d52510
210c3ad30a331af2
cbe2e5e4e71acd1c
07e9cd44082700ff
c61de4a900d2c5e6
2d1f1be7eff115e0
19ee27f32decf21e
1ce1ff05e5240a05
ee04e50ffeccf210
f2f123ea07301cfd
cc33151eeed92b29
281e2d1925182d35
0bd7d50711e0dd15
36d51f2c240926c8
e9e30c06e00aeaf2
2221312bfcfa08e7
0b11ede60fe2ff16
deddf955e20f2fbf
cb26ebe509e9eafe
36f1fd452e16d1c8
e4d4da0afaf2f7d5
2d1e1ae7eff214e0
18ed27f22debf31e
1ce1ff05e6240a05
ee05e610fdccf311
351148381e373308
c1e3f6d3ece6382b
2606cd03124328e4
bf0c03c21014bc19
fdcc1613121bf4ee
010ef41043ebd1f4
101632d303e40406
0614ceeae2f503ff
f90ef3f21cef10c4
f1fadb1419ec0edc
0b0424f7f14d19e6
ea07d3ee02010f3d
4bde122af8222806
08061d0500e7031a
effdf4ee21121cf1
eeedf1b60eed011a
351049361f373307
c0e5f5d3ebe6392a
2605cd04134227e4
bf0d02c21013bd1a
e6dbfe35f50900dc
fa06d6fcd6d2f40c
ee002e18102301f9
f8d905df2df1ef0e
18d5e301f8fa3008
ecdfe2bd17e6340f
0bfc1ec5eafc27ca
f1dd05d90108d835
340adf03272b230f
9a1cf4e2d6ea1de9
00e41d0c321d08de
9f06e81cf6ef0719
0de839bbdcfd2202
ff19e2d225d9e81d
1a1f0e37043e0bdd
01f7e607e7f5e8fd
e6dcff35f509ffdc
fa06d6fcd6d3f50c
ee002f17112300f9
f7d904df2df0f00f
f0120339f22ff513
f6e0fbe3b9f106f8
05fd35c21702de00
eb09ecf8f7eecd02
0d18d70d160cf109
de2cf9eb19d4ef2f
3cf5fdfbc4032df4
c1ebbfb8d0ec0432
092726f40721f1cc
b6fabf0f06bed0fd
1e162b23f71905dc
042df4eb27e8e413
f3fcff280df5fbfa
ea10001b1eddfe37
20c006fb44081503
0a1601e71909bc22
f1130539f330f513
f5e0fbe3b9f206f8
05fd34c11701de01
ec09ecf9f7eecd03
03da0df10d33350b
c508fad5e3eae902
4824d3170a0c30f1
f20bd71fd7b8ed1a
e2f51e32e1fef6d7
ef02f0eefac0221b
ebfa0c0b410504a8
0d19f3081bc8ef03
36030f16311143fd
f8bee8f025ebff2b
0b0ffefbffefdfc4
b905050f30f8fbd9
10c61d20cf140a08
e41eef0fe4f7df0a
0b03340dfbd5f2f7
e4fcc2d2e9df0209
02da0cf10e33350a
c509f9d5e3ebe902
4822d3170a0c30f0
f20bd820d5b8ed1a
d0fa1f20fb12f4e6
df2feefe1df5d938
fa0a06ff20e9f11f
d815cce30e11df1d
fa10fd29f9174222
f9d4feafbdecf358
1adc0d07191fe2da
b21ce1cce0d617d1
2223190bee2c2cfc
df0ef7ef38f1e01d
25ec2706f5d3ed11
f9ecff2c09d0f933
09dbfaf7ea21fbcf
e70bea0ff6c7e7fa
261c21f71c0cfaef
ee0bf617c8c5e420
d0fb2020fb12f3e6
e030eeff1df4da39
fb0a06ff1fe8f11f
d915cce40e11e01e
110526ec020410c8
c30512f6cfdfdf02
16e01ff12d2f0bd0
f9e1ea1fdcf10309
08061cded702fde0
be2cfe01f3f4bd13
0902404a091f470b
bb06d7e42205f03a
2204fbfcec13e7d3
e3dbf3d9feea10fe
f9e3182afb17fcc4
353627ecd7c9f0e3
2ee5fc0cf3fef3f8
20edecd910deca24
2a192809e6e9ff0f
fb12de02d3c734e6
110525ec02040fc8
c30612f6cedfdf03
16e01ff02d2e0acf
f9e2eb20dbf20309
59c903f9c32038bb
db11e2e5f7c5dcfd
32244204f90ccddc
1ae7fbff01edde09
2a010c2f32fe2bb4
0eedfb0cfa19f910
faea18fb1f10fdf2
f512db2ff3260f08
04120422fe04eee7
083525eef2c0ff1b
412b2d0d034201cd
f819eac306fb03fe
e6d929e71a0a1d25
e8dd16e1ecc3fafe
2d0f2503060b0210
e63de7f201e7de18
57c803f9c42137ba
db12e1e5f6c5dcfe
32234203fa0cccdd
19e6fbff01edde0a
1ce6263b0d220f04
f912d005f3071c00
3efc3f4024003cf4
faeb0131d8c10211
0f0cfae4f765e5d2
f3f0ff11fe0a102a
0ded2a14134a1505
150fc10ff001f9f7
2af4fceb281201f4
d415f5fb14e53425
33e746c8ece500f4
f640fff0e229d536
e9f5e8fa1913d8e4
25e9eceff3efdb0c
2fe1fbf0fb0ef0c7
0a35eed1e122f617
1be6273a0d220f04
fa12d006f4071cff
3efb403f24003cf3
f9eb0231d7c20211
f715101a2a071f06
ddf300f9e9f9b100
20fad9ce2f0718f4
d01af52fefec181d
26eb0f081016ead6
041cd803260a1a11
12e71ade01083204
0503f0eaf6261330
ebc327d90ae2f3eb
fe16edceeeb2ed1c
31fe10e5312fcfd4
00e6d1b1f2f11a21
189b1e0f110e071d
e81cce14e2bf1122
291b0e23f4fa27de
20fedd1407de341e
f715101a2a061f05
ddf300f9e9f9b101
20fad8cf2f0618f3
d01bf62fefec181d
0cbf24e2f216e800
f3ebe90ff1e6fc1c
08e916d84516e5ca
c203dce7ceebea3b
36f0de041ae33df7
0224d8dcdae3ed34
28eb2bd31efdf317
f4070c1902f31d10
e8db44111116072c
0af01dfceff4f1e6
03001302fefeedec
08f30fe630f93e18
22f845e4fd220aa3
f23205f8fdc9ad00
fbfc382e05fefbfa
e517ecf9d7fc3142
0bbf23e1f216e800
f3ece910f0e6fd1c
07e915d84515e4ca
c204dbe8cdecec3b
f5ec2b2116bee41e
ee1a16e6ffded30b
12d745081d30f00f
0b010205f8fe1610
f00427081a4d05da
e7dee70f3ae7f742
1fd404ee1ef8d8d2
bd38c4ff01d0ec15
54f20f14fc01f2c9
f108e6faeeee2201
e9e92ec14a010ec7
f202eefb0cf1190b
fbddee0f28fa06e9
fbef150d1abec307
17fd23e810060c01
0c21ef02a9280b1e
f4ec2c2115bee41f
ee1a15e5ffded30b
11d745061e30f010
0b010205f8fe160f
00fc12151b2ecbf9
e518f401f4e64a42
0dd3e9c11611e4ea
0d19ec0fd905e621
03f22708d2e7d004
eacbc1e61cefee1e
0ef9ebdd082be8ee
e20bc8fd1cfc19e3
eb1310353e2514e4
de12d9f4cd26ec4b
05d811031f053b24
fd5cf2f202ed0416
10d61edf173312d5
fe12feebe408f222
47fd21f0052cfaef
f6f1ef1dca15c907
00fc13141b2dcbfa
e519f402f4e64b40
0cd3e8c11611e4eb
0e19ec0fd905e621
12e635e103e614f8
ffede5ffe7fc4c08
2aca08e5e41ef8d6
fc0acdfc1d04d20a
08f404df2915f0d8
12ff0bd7faefd240
fff213e741fa36dc
08f41c18f1d5fcf1
190efed11bf8b004
c3fffbdf02cdf315
1ccb37dd0f3b0b1d
0d12d7d0d906de08
081349121a06d1eb
074d18fd09e01f15
1beb0a29230cfcd9
e12fcc09da160740
11e634e003e613f7
feede500e7fd4c06
29c907e5e41ef7d6
fc0acdfd1d03d20b
09340cf71d05ebfb
38f0d932fdee0c05
241d322a202215f6
d606ccf0dbc30a3c
f0ccfa04f3e0f7ea
fd170416192be922
0a051817350d18d6
f84d33e8dce004e9
5cd02507200cdec5
fe21fe26dee10fe1
0ee15d0f15e0e6eb
d00ce71e0bf50e0f
1a0405052503fc08
072dbc06e904030c
f4dce8fbf4241de8
040ef71d03cdfe55
0a340cf71d05ebfc
38efda33fdee0c05
241c3329212115f6
d607ccf1dac40c3c
01040dee175c11ea
fe2302f1e5b72129
0cde13f81edb31ba
0640d1f90317ff3c
0a0c0f322121f8ec
13f1f0342cecf009
161f09e91c1ccde0
d904d3d1f1dff30a
d2cd2ee434cff11d
e339e7efde0e0e10
3ebff3d81f11ff03
ce24de19102019e9
070720151a12e9fe
fd0dee26f8e3130e
1c09f91e221543c8
06fee21401152620
01030ded195b10e9
ff2301f1e4b72128
0cde13f81edb30b9
073fd1fa0317003c
fd3c1de609fd1112
0105e5f1ddef0d0c
f0f417fceb00f0e1
d52eecf41af1160a
fdc8f9d82016edb4
26210e03bda1fe1e
27f01cef03eddebd
e512fd1ee81d0013
28e60deae705bddd
dc25cd13bdf9e3d2
1fd524f82323fc0c
1409c3b2f7f02521
0e0403f4082a45eb
f71aff03da15cef4
04fa152aeadffdf3
f211e128cee51c44
fe3c1de509fd1212
0105e4f1ddef0d0c
f0f517fceb00f0e1
d62febf41af0170a
4408caed1800fb0a
e8ebf61ee500303c
fb100421cd39ffe6
1723dae4fe0b0afa
e7da041435ee2ec7
223e140301d12512
0cdf201240e2e125
f115cb1f0cea1001
05d828021501fdc9
f803e31806aef210
31c114220f0afaf0
071fed0fe531fe1b
32ff3713072515dd
f2fdfa1ce1d80bdf
ef0128e04115fed4
dc0cd13ce7290137
4406c9ee18fffb0a
e8ecf61ee501313c
fb100421ce3affe7
1822dae5fe0b0afa
0b193aecfcd4fed9
0d0cd521e9f906ed
f0fa1aec220604f2
10eee3dbe0f72d53
26fa1ada0ce1d9ec
e2f2fdfadfe0f7f5
d4fd06fe06ce26f5
04260113c9cad42d
21d322e61a00f0de
cd47dfe01dece85f
0dd414f71b2bc413
e822e5e3010a3efd
2cf2e018050afef4
0329b511c4f5d909
fad1d2fb032afa10
f2faed24f1c3121a
0c193aebfbd4fed9
0d0bd522e9fa06ed
f0fa1aeb220503f2
10ede2dbe0f82e52
17f919c4040319d4
e9eedd03d51a0f11
2de613d9301fe616
0104d309f7f8e2f9
e705fefcf5d50c05
0941f025ef050b23
14be131f0814fac9
27fbee09f4ec1623
07cc070e1643fbda
ac18ca02f3d926ff
23c81b18f80619e9
1507222737012013
42e016fb441fdc31
0a060bfabdff1663
f8ff43202219ede4
2aeef406e21ce00a
17f918c3040318d4
e8efdd04d51b0f11
2de512d9311ee716
0104d30af7f8e2f9
350ac6c007d2eb03
c44ae00807dc1019
17e2e409e0eaf0f7
e1eb16dad31c0e1f
f4fd2ec7131f27f3
0333eb10c3df1214
07030ff0ebf6b600
ea1306e6d4f3d33a
fe05fbefef3c05aa
f70adc08eff51924
dce8121206ece3f1
1115b003e110f6f3
00df47f72b091cf7
fafbe7e602d12208
06f335e74d1503ee
0946db0edbef0301
3509c4c106d2eb03
c54ce10907dc1118
16e1e409dfebf0f7
e0eb16dad31d0e1f
1b1fd72e2d141409
d714dff4e512180e
f2e42c28fa09f6d1
d50fdd0506001115
fbea17ef2a1e10f1
051e0138e8c9061d
13e308f4faf5e7f7
fe26db5be70fee1f
3a0cfad2082906df
ff26d231b6ff0e21
e4fb1bf535f7df14
061fb1e00801064a
fad70b491d0fcf0c
be13032222ea1d0d
d2d807d128d426d1
13fdf4ddfcdf0ef1
1b1fd82f2d131409
d815def5e613180d
f1e42d27fa09f5d1
d610dd0506ff1215
efdb380f3413e217
d21f3fe2fc142b2e
061af12f080004e0
3a2cef13fe120014
0c1009d7180cfd0b
e408b807e9e70b52
02ed06dcfa230ed9
dd0fe438e1dc1020
06de37f112eac2f5
df1eed2502100abc
fcd615fb3b19030b
e5fabc3401f12138
dfd702e029f5f9d8
f2edfeeff7d6d632
05d3f9422428f2fa
f223dd10f02de602
eedb380e3412e218
d2203ee1fc142c2e
0619f230080003e0
3b2bf013fe120014
06d228090af924c7
f539fb19ebcc0a0f
eee120e427e921ea
f36cd716f7bf01ed
0ee1e91a1fef09dc
c7f4e00d0c08fa10
11240ae3f823aee6
2c19d913dd2501fd
f7df09d815d1be1e
1624dbf00df70c2a
ee2b14000419fb0c
e3fefa15e1060e35
fecae8e72e2e02cf
02f202f2e6d9f2f7
1b2110f520d7b9ea
d225c2efd3ecf320
05d228080af923c6
f639fb19eacc0a0e
eee220e326e821e9
f56dd816f6bf00ed
2ce6170d01190adb
d9030024f0041c0f
11e64c000a1c1dee
0c291c06f934ef2c
20e03e9e2ff5dca1
010d10fbceffff26
05f0ec0b1f180007
3a031c12d3ed13ff
26d02ddb0638d8f5
4a19d6f1f3ec1418
f70d2bdb03d72cfe
e021fa3508f30142
00060b022a25d50a
0223d9b7ea0803d9
05ed0814ff00d209
d815e00edc0b1709
2be5170c011909db
d9040124f0041c0f
10e64cfe0b1c1dee
0d291c05fa34f02d
fbef32060b02e434
ff39f906ee11def3
eaf0f1031219dbce
cc25dd24e20add16
e4f91bf5310533f5
0c36f7470cc9f30b
f4d225c60d0df0ee
d0f40af8e5f3071a
f710e4f9351ec115
caf2c7f7e6211649
05d828cf2bfad4bd
18febe0211ef040d
0fdd10e0271efbe6
f815d6fa201012de
05d5cb2d07d9f0c0
f9fdf6e7cdf12e1b
fbf032050b02e534
0039f906ef11ddf3
eaf0f1031318dacf
cd26de24e20bdd17
10ee2000ef1ad6e7
04240f2dff082810
36df07262b06f6cf
c9dad1df2c13f12a
db120c102bf902ef
fd2df33df817dd15
f5d4101d02ebd210
f83bdddab8dfd615
e9fd10dd551e04dc
0513f1fde0ef3c1c
feee19f517e6c902
b51de421e7eb0938
e8c522de0c06f02b
1e31e71af0080d33
0c2621cc1401091c
0e072926fbd3fa0a
10ee20fff01ad6e8
0524102dff08290f
35de08262b05f5cf
c8dbd0e02c13f22a
18def5c505f8eeec
1a151df8e90baf05
f8e71e26410dfdf3
e7d6210dcf1be52b
f4f51bf0f3ebe114
f012ee02ebe708f0
f7cb0a162035e7cd
f722f649e223ef16
eae4211b1cf7fdef
182ebc06fcf34e2b
0bdb3e19343ce8ff
e9fd2202eafd3b27
04faeff80c0fe500
b421c56111191b07
08f719fd0ff3f6df
2313c61ffee20111
17def4c605f7eeec
1a141df8e90bb006
f8e71f25410cfdf3
e6d6210dd01ce62b
fbae2bfc3cfcf8f5
e43de62503e70cf2
10da1beb211815c2
052902fced082c18
d62824f82a1101ef
f2f2060c02cf27eb
0d1d240535e92e12
3343f920ed1af9de
20c1f10dfa0ee3f2
19eef71de2125120
f1fde8f9f6f414df
d001c8ccf60aecf1
1b2403d4190ac8e6
0723d123f9f7360c
f6f41beb340100cf
de410215fffff75c
f9ae2bfb3cfbf8f5
e53ee62603e70bf1
0fd91beb221814c1
062902fced082d17
30e704f705dbf1f8
f3001009bae7e042
251e14f8f72edde9
ff1ef610ff023218
13b5e0e1f2e0ebe5
2c53e130be210b2f
ea02fce0e01abdeb
f603a80ad4d90d10
2f0506ed250af2c4
2534d121e0b7f016
11df071021f6e927
f600f1f5e446e0f5
d9de3403250b09f3
0aee0c18f31405db
f1e607e00ffaf6e3
fd1ad7dffbec1ffc
2fe604f705dbf1f9
f3001008b9e8e142
261e14f7f82eddea
ff1ef611ff023217
1e1808e5fa11fbe0
0803f03c05ea05fc
f012e7f925ddf900
cf28e7f6ff08f227
ccc3f3d0f3f0053f
222eee03ceee1afa
4cf51d183825012d
1a1aeb2cee0127f5
1cfb16d331f508d9
2442ff1adf12fb28
19e5fef21f2ec8b6
ea0dd2f2fc122c38
efea143611ec04e3
07fdc30ef40de508
dfd9e2f31828f7f1
e614c613e70d5a33
1f1808e5fb11fae0
0803f13c05ea05fc
f013e7f924dcf900
d029e7f7ff08f327
3ddcf3e3ebfcf0e6
f800ee28e70303f2
04141fed04d1f10f
4408ff35c90dee2e
fe0542fc16ded5f7
de17ef3fe6fcf5f6
2ce6e80d2c0b0404
2550ef1fc8eb07e3
1ecefe0c0beae9d8
0cef13021b0c2945
d6dd282334211002
07180c14fee5213e
e00401f91d2dddf0
e32ec7ece7e205cc
f0053d05f2f8d5e8
ea3af72ad30b0951
3cdbf2e3ebfcf0e6
f800ef28e70403f2
05141fec03d1f210
44070035ca0eef2e
f9ed01ed3e05f0ba
fb04f0fd26f522f9
e1052aef12e0e026
1409030ce62afe11
3ef00cdef4d203ad
1c00f338ff12281c
0dd82706fa00e9d7
172dfae6ecd1dd06
f3f230270ed4e4fe
3d43e83609c1f1e6
1eee07f73f10f0e8
e2172410bafe1a1d
1c0efb240326f60b
0117123de0190418
23dc1bb43c18e808
1027bef5defc2106
f9ed01ed3e03efba
fb04f0fd26f422f8
e1052aee11e0e127
1409030ce62afe11
03cf170140effee7
fa2a1d45e2fb16f4
e4f614d6e210bfea
06e6c0f207f41606
f91108010414dce7
e81dfc2ef3df0ad8
06e533081e32dfea
fc04ea23db1af312
eeeecde30ae6b2e0
f139f3ebbb30221a
f9c4001c20f418da
12fabb11b6e7e41b
04f1eeed0bfa27d9
104cb309fcec1414
20fb0c1123e4d405
01f720402a17ecf5
02cf180140eefee7
fb2a1f45e2fb15f3
e4f613d5e310bfeb
06e6c0f407f41605
1ec3e5ed2ff8d1e6
0908101bf1e8d503
01042ce9e6e30df8
fe3622fa12061536
e31710d72bf10bbf
2025d21da7f0400b
cce711effa0ddb07
e215cd2810f03cd8
02033dfe4aff20d0
edfbda15f72e1218
2cf818fd05dffeea
e40ecbf7f5ac3f07
e1ece3010be9fae7
e4210810e919f9d4
d0b0fced1902edf4
000a0707d0f31009
1cc3e5ee2ff7d0e7
0908111af1e8d504
01042ce8e5e30df8
ff3622fa12061636
26223606fef0d8e1
ca12042ef6032b1e
0bc231e4fb10e1bd
d9fce7fbe81022ef
bc0cffdc0d09ccec
e501fb0fe0d107f4
04dd2700f8f70fd2
15230216f5f0f311
17e3fac92df2c7f5
f6edfafef7f1f9f8
02dd2d0d08e0f901
282b20e5ba13f10b
f2d3d637f4e7fc10
2f40db22b71c35fe
00f92ba630ec1edf
2f190226edce0805
27213605fdf0d8e1
cb13052df6032c1e
0ac230e3fb10e0bd
d9fde6fbe81122ee
10baede50edccfc3
e823f719edf23219
e0c41c113e0629fa
2000111c0fc2f811
e2db08ca27f6da0f
2229190c003019ea
e4fd38eedf12edf5
172af9e30739de4c
1e072b1618fadffc
dbfbf74e08fef31f
f3cc24d22b040bf2
1c04ef0ce61334ef
e9f8040244e5f5ec
e20bdd2deeee40f1
34f02822231eddf4
f1dd1819cffbfbff
0fb9ede60edccec4
e823f819edf33218
dfc51d113e0529f9
2000111c0ec1f911
dd041fea38e30703
15f2c917ffe92e27
eec8edeb19e3dcea
191308feedfa240e
2fe5190de80e0705
ec4a0afdcff6e8fb
c2f127210423e1eb
d32fd417c6dbdddc
12232bcbf6fec3fb
0b02e93103deed58
e80be1e8dee413e5
f73a16e7cc0828dc
e0da1dd02803edf7
ee1cf521d6171e12
150fe4f416c1e0ec
032ef126e0233213
dd051eea37e20702
14f2ca18ffe92f26
ecc8edeb19e3dceb
191308feedfa250d
e6f522053fefed27
1b002b0fe7f61c31
f9f01ee329fa0804
cd1d00ecfffb1f03
fb121dde21d0e1e1
ea34f31c19cf0007
fbe5f7f3001b9812
0eecf601ac1e31e5
20c517f7e8eb0dc4
0c362119e7ef0f3f
01af06ce32fe22f0
254ad123040c1e23
f0e624ec0ceade00
00ed16011a0f0837
fc2f19f23ae30717
1103d51df1dff8ee
e6f622043eeeee27
1b002c0ee7f71c30
f9f01de229f90804
ce1e00ecfefb1f02
11fc150947ccf1d9
fc291116f4fe0733
171af6e023d6c0f3
cf09ecf6de050523
e8eb12d25616f1dc
eeeddc1cfef10800
03c2eaef031dd9d6
242eec2fce154709
e3bb2edf5ae2e205
e6f5fe01070af4f0
efe41c030e081f16
fa0af10324ecff16
0f011d0f0bf7e208
f73b0b0cf4280703
ddfcf4d708032002
671df32439db42ef
11fb150846cbf0da
fd291115f4fe0832
171af6e022d6bff4
cf0aecf6de060623
f3dd16ec0926d4f5
0defda1ae10dfefc
facfeb18fbfaf6dd
eb41f109d62713ee
fbf9d30b190612e8
fa00d6070f0cfb08
06d714c634d8c5f4
ee47b21300fb1f1a
dbb2c91907fad2e3
030fec41b71518eb
0dd108e01e26ebef
1f0eed02e0f51cd9
172929d20510dc1f
05d31f5ff636091d
fc050d15ffdd0cec
360afdf7e2e50047
f2dd15eb0926d4f6
0deeda1be10efefc
f9cfec18fbfaf5dd
ec42f109d72813ee
07d8f4f108cfe9f3
fe0a23f5e8120cef
1fe24dca29f2f7f2
0df6e3fbdfea040f
09f603fafaee211f
3f1ac4e9f5c2ff21
dceff4fd1bf1dd12
d5cf05f6e71f13fa
17ed2dbb14e7c1ff
0e54ce2fda070313
00c4f8e80d3de41b
1c251c14d7fe3536
f905f4ca14fad6b7
1bfb001c0517fe01
e4a6f2fc1d15cdde
fbdeea12fe3af501
06d8f3f107cfe9f4
fe0a23f4e8120cee
1ee24cc829f1f6f3
0df5e3fcdeeb040f
27f8271638000b12
1316ed250413252d
1fec2a141d21f106
2326060db207f30a
ff1516fb57fdc7d3
f03afef10ddd2f1a
ece50cfcd8e2b4e5
eb3315431a07f016
0cda2b0df40113f9
3c0cef09b5f60e10
e8e7fabe2011ee07
f514fe1a0927eee7
c60315ee02dbc716
1b05fb25e5251502
0bdedba830faca1d
03ef06ff0d13ed37
27f7271538ff0b12
1315ee250513262d
1eec2b131d21f206
2425060db209f40b
f101f3e3e5e0ddb0
eb050d19cdfbeb2c
01d1f8cef815d506
ec1be43cd30d26fa
17ea06e91913e5fc
0804090a2e4a1720
e8d9fee13206f0df
0c13effed1f604ee
e6d5254024ddf509
113ec2160cdef3fa
f2cf1c07270000f2
0dc5e444f514efeb
04eefce1ebefe81a
34201f00d7222905
070abc151c25d9f8
0d0eaf32c919350c
f101f3e3e5e0dcb1
eb060e18cdfceb2c
00d1f7cef815d507
ec1ce53dd30e26f9
10d02de117f0f148
e62916ebd7112f18
efcc0d0b32e9dce6
fc2c0c45df0c20ec
efccd8d404ec10ec
3029db0220e62317
05ff1bfb2cedf71e
191ff033e41b25f9
ece72ca6f8d9d4b0
10d2e105c6e6fa03
08dc09c81819021b
0026f7e300e61411
fae7fdf6001539fd
10e0f5ea03201f36
fa27f4072cdbd519
10f81723fd092a3c
0fd02ce017f0f248
e72915ebd8122f18
eecd0d0b32e8dce7
fd2c0e45e00c1feb
0ee603dc17180510
1600f21df4300e29
16f5f4ee080b07cc
43002255f03417f3
1103000c220b9ee3
c31a0029d9f4191f
f0ce2113eae607f0
0cffe0f6f20b071f
ff00221517c1edc7
20380d17030012ea
b4b51fc6faf50619
f602fa2bf30bf3c5
ec1f25171cfdde2b
09501f2ce5e51a28
fcf2ff1644fcde02
03ffec2ce1fc3500
0de603dc18170510
1600f31df5300e29
16f4f3ef090b06cc
43ff2354f13416f2
f3e2cbd91ffdc613
2afede50f736240f
f90628061430fcec
f91c1106c4f60807
ddf3161c2ddefbf6
1b0ce7efdb1ce935
e1150ce0f3d1e42e
f5412913002bf90d
041ef8d9efc0ec01
2318dae830fb0a0c
f4e705dc3404e3fd
fc43dd2ac0f62dfa
e7eec7b30af5c5e9
d827f308bcd20bfe
01ee3cdc1218e6ef
f71401ec220a0808
f3e2cbda1ffcc614
2afddf51f836250e
f9072805152ffcec
f91c1106c4f70806
f706ebfb0e05aaf9
1d3507e5be38f3fa
e4cc04e9fbf8e4ed
26f0f200f21aed29
e6da0ecd13f9e24c
f321131bed1119ed
07fd16f3dcd1c2cb
40352328e61bf1f9
edd60a0d44000100
130bec2b00022b05
e40bf5cb050be9f7
e8f4fe1cddc733f2
1bf80c070d2ab5e2
ed0ebd1fd8f9080c
202d16e6f8d321df
154dff1de52ee40c
f706eafb0e04aafa
1e3406e4bf39f3fa
e3cd04e9fbf8e4ee
26f0f200f21aee29
f6040dec1ef40eed
1d3cfb22e712032e
43ec14ff0a0af4e1
f7fce422dd38081e
09f31c0c0736d0bf
3e060c2007091dd5
32ff15eb1724061d
2a23e71801d10411
f2c700e605f4e3f1
182507f71746321e
dbf1f3de1febea0a
104c0839b63904fb
cbfaf60d0e0a0fe0
01d5f12a251525e3
d3e1e6ef2ee3bf20
e2f0f90ec7152dcb
f6050deb1ef30eed
1e3bfc22e713042e
42eb14fe0a09f4e2
f7fce522de39091e
04e52ed01712e41d
23eeec3400071303
c2bbe3ed240215e9
b7fdcb30f7dcf70e
d3cd1814171ee106
fefcf4d9e029f8fd
efe2ecc62c12ed09
fde62d2abe2919cf
f4d212d0ddc6f407
d831ec0a00370915
edebf8012ac3cdd0
1e17fd06fded5e02
fceff119f404de15
10070f1dcdf4112c
eef410d31adef1d1
2bec060618150bfb
03e52dcf1711e41e
23eded3500071303
c0bce3ee240215e8
b7fecc31f6dcf70f
09e3fbf51de71b15
0101fa2abb072a13
dee9eddf2efba5f0
d24bc92de2f8fc25
c4fa192b46f1ff31
fe16ec15cbe20828
e8e8eafef7fce6ea
2c1b0c28f424e0e1
100b0f0203d2fbd2
f534f520160a25eb
1acdfb1414e9dcf3
150fe02ce6f10e12
c42f02def6dfd6e2
2713013d44fc22cf
0e01e0cef906d80a
1cf707ebdd2e1001
08e3fbf51ce61c14
0101fb2abb082a13
dde9ecdf2efaa4f2
d34cca2ee2f8fd25
f1f7d1f10bcadcdc
0be4f00fe81ce1ee
eef42004fe00faf4
e5341434fa18291c
101414f02100d511
e90812e9c1f83ffe
fac920e4d4e5c8ea
40edf901bf431a2d
c4df25cffee3cada
2607fcf404ce21eb
ebb8e7e01529eefd
ff1604f4ee10f7f9
0e180fcf04f9f908
0fe82a40daf0f9f9
00fb15e706d1fffe
1f6ee725de0df6cb
f0f8d1f20acadbdd
0ae4f10fe91de1ef
eef42004fe00f9f4
e6351534fa182a1b
05f90cd903cef81b
211433300de5e2fd
dbde17db331bf716
1c14f913bcff2b20
f0e50fd9f0ddcad2
260af634050b4c29
34e5ec0617ed0a0e
0606e50f26234ce8
e8d34be01ac9edfc
49e129e5f91b040d
f00ad9d91205b01b
f42428f70b04f91f
dafc0af11ae7e506
ee18050ac734e7eb
1cd412e33b03dceb
0d04d901f6d6e3fe
05f90cd902cef91b
2213332f0de5e2fd
dbdf16db331af816
1c13fa13bc002c1f
19f508ca08e00f10
372417020822e9e2
c026ca0bfee7f527
1243c70d08fcfa00
f32417e327f1d70f
156a1408f014df0f
04d2eadf0cfc08fc
fb05ee1dcdf23622
d9fbe7e925e9c6fb
06cf04cdec093fe8
04fdcfd10f14e3e4
2228dc25fbfa321d
f6f12bebfcbbe11b
e901f628f1181710
def52be31120b2f3
f1220c22d526ed25
19f407ca07e00f10
372317010822e8e2
c127cb0dfde7f627
1442c70e08fcfa00
c5e1eed228e7d7f6
29e6f2f2341b2efd
fcf90cf809ecfee7
032034eae9353b1f
02ba3fcb26ccc929
1b05ba21d7173105
0bff1e0a0a000fe2
281df5350b15fdf4
e4c71fbf151df6e9
40f43b050d0b2a09
08b3e1ec33f4ca16
eef4ed17e3f6d5f5
edfaff1120e5190c
e2f80421fb0f27fb
e80cbbf72309dcfc
f006fe3007f2f2f4
c4e2edd228e6d7f7
28e5f2f2351a2efc
fcf90cf809ecfee7
042033e9ea353b1e
d9d9e9fc30c727eb
0905f006e13718eb
f8f2e3c4eee1ecf5
270cfef1e23cffda
d1cc1513fa290ff3
0f28d931e5fdf4ff
dfd407d5f2d9cd38
111b1cf5d2043204
0321b7ffe1a8a102
22e8ed26ddc028ff
f2f604c2050b35fc
ecf5f50eeaed3212
12ffea031609f1fe
1f1ae82fde0f1c14
0dd333e504f1d8ef
fffb0f1efa0d280e
d9d9e9fc2fc626ea
0a05f007e23817eb
f8f2e2c4ede2ecf6
270cfdf1e33dfeda
ef0ee7e714eb1bdd
0b1c0a2f1dfee6dc
090800f52100e51c
0744d50d28fc2923
e5100bed02031002
fcf919fcfbd74cec
11def7db3bf4f9dc
12d0df2ae64f313b
03dd160af20eeb15
2e2c1602084137e8
f900e4df3dbed824
df14222100311cf4
e9e508fb1e02f311
0314d702bdf30b17
adfbdfd8260bdcea
412ce92b1026ffec
ef0ee6e813eb1adc
0c1c0b2e1dfee5dc
090700f521ffe51c
0844d50d28fc2922
e00242041a0bdef4
0825011b12561b06
e3d4e0ff3409fa2a
0820f52f4e1af6d8
df15e1af11e40b10
f81c0a29073b3406
00faec0ff011d509
08f3ff16f2d01808
d0f829f408e0e9ff
06f603f6f2270027
efe7e9e6161ce213
35e9fd15c047570c
def0e8dd200aa2e9
0018071edc0acfee
02d7dbeb1ce2ffdf
ed22d002e0f7f2f5
e00242031a0bddf5
0924011b14561b05
e2d5e0003508fb2a
0920f52f4e18f5d9
faf9f3231c1ad20e
45f2106224043be0
d8d11df2f4f61d02
24060c14e106260b
04d715d62ae3d4f5
1013301deb2527fd
ee0df0051af4c7d0
2bf200dbdb2f1ef7
f6fcecefe8d0211b
34efe0fc10251334
15f31c0e2b1df608
f43cf917d435021a
dec709c8020ae93d
f0191c2d0af1fd1f
11f703d2d5ea0807
02f40428ad1e27d7
faf9f4241d19d20f
45f0126124033adf
d7d11df2f4f61d02
24050c14e107260a
c502210f2cd6eff5
492d2d281f163604
000f07d33de5f4e0
3229f40ef701fd37
ba031febebe9d22a
f4123c290c0a24f5
13effcfd16e1e315
1a30f3470139320b
18eaee0eeed524be
fbf41530cf0729e2
fafdfcc12805f015
1af9f620f81510bb
fe30f016f916de0f
f704fce7e6dfe8ff
efec0be6f6fffde3
044df606d0282add
c503220f2bd5eff5
4a2c2e271f163603
010f07d33ce4f3e0
3228f50ef701fe37
f2f70f001ff6e22a
f5fd261bcb1f2013
dcd0fbd409d8eb0c
24db1011c71a2f03
fbcdfbcfecf303f4
3631270ef01716e2
f0c5560d0fe1c73a
2bf90f1bd503f6f2
01e9f2e2fb281804
041e0a01650b012d
edf2f1f5031114f4
03cb153cca263afc
1f09f9e405e8e6df
09e1df0b032539e8
e5e8e2e20ac6e3cf
2d1fe0fbe2ed08dd
f2f70f001ff6e32a
f5fe271acc202013
dbd0fad409d8eb0d
23da1011c71b2f02
e20f18100ef6fc17
361b131ace1609df
2508ebf5f112edf5
30252336d2293f0f
e2d8ffd3fbdadaff
242d0625e6270220
f70d0a0e46e719ec
e925eb2003f1290f
16fbfcd013f202cf
1108f0d20d55f9e5
c2cbfee404faf0f7
16f7f43bf0e210dc
cff6d8f317f1e5ee
222323092716680b
001d081003010d2b
dddcf73d051523b1
e31019100df6fc17
361a1319ce1709df
2507ebf6f112edf5
31242536d32a3f0d
fd15ff010edbe50b
0912e7e3e7092318
0205e0cee2fc2b0e
012635550b056328
ece3f0ae4dfaed13
08180d1cf90321e5
edff11ee23fbefe8
fe12e60f06150ef0
e1edcfd014cb1206
38fafd1204ff40e9
c8e226fe0ad7c804
cd211458ce231ad0
d7e50af3210506fb
19ccf1dc0d0ee6ff
dbcff42bf2bffaeb
21ea0af50cf619f0
fe15ff010ddbe60c
0912e7e4e70a2417
0205dfcee2fd2b0e
022637540b046326
02f5ecf318e5bdfa
13060634051d250c
e217e9d505e32e3e
f91cecfad0024cef
0ce6fd1f21e4d7f1
0c181710f1280826
f3d502e32ff8ee12
09cff2ddcc3823ee
01b51ea923defa09
f4f5082703040cdf
f8dbe0cbe4f1fb1f
37a8050ffd222b13
d323eafbfe09e20e
1f34f5ee2beee802
d7ba11e116eee9e9
3c01222122f6fa05
02f5ecf318e5bdfb
13060734061d260c
e218e8d605e32f3d
fa1cecfad0034ced
9213e7f3ed03e137
313efb0df22a16e5
1eeb04f322f62517
1ee0ff14ddf611f6
0a12fde60acecf06
e7171a0c3e2004fc
00f2f8ef19e9fa0b
eef11906eb1d3e03
09e3f5ef0eece9e8
390a472cdc132201
eff7ecdaff16e2f7
faf1f433143828d0
e8f83300070203be
fb14fbef2f2102d2
d7d3230c2f21e5f3
46101350c0330f14
9215e6f4ed03e238
323dfb0ef22a15e4
1eea04f322f52516
1de0ff14ddf711f5
ee0b25ff05caf103
120afdecebfa12ce
08d500dce2c30213
401414f2fa0afb0e
d7ec2fe70dfcd501
020310291b3de3f3
22fa03c3fefcc2f5
18113526263503e1
da03bff510fad021
2e09082dd6fe4a19
dee1f0e938c9afd9
130f1407c019b7f5
e11702f8191416db
15f6fe143f0d45de
11dd07fa29f7edfb
02f3061ce9e514d4
ee0c25fe04caf103
120afdecebfb11ce
07d5ffdce0c40213
411214f2fa0afb0e
a1f3f2d9e5d4cbfc
09ee094611e7f6e4
05fcf60ae6d9dcf2
0519f33ce43cfbcf
e8f5e3f524aef7f9
022ff432db043c07
2be12cf4f7d708d5
28263bf807ea0ae9
f804f6fcdefada06
04e116ea060f0f15
e0d9f4cf220c19f2
0ae01f09efea24dd
ef191feadeeaf52a
19191f16c8f64be8
f203080164d9ef0b
4313fe06062e01f8
a1f5f2d9e4d5cbfd
08ee0a4610e7f5e4
05fcf60ae5dadcf3
0619f53ce53cfacf
0013f7e1f1e7d537
2ff00430ee044409
e1de07f8160cf1dd
230e1c2d2720ffe2
e6d013ebe2f6f216
39e90c1fcc1a1de6
00ed0a0917d2ef1e
0819fddcf91d01a9
e1f0b8161ef60b12
e11aea3306de0303
f5da1de30ebcf3fe
0deb34320c011ec8
d008d3c8eee3eb99
e9ff2100fbfc320d
ec0c0a0a19e322e7
250ae510ca313507
0013f6e1f1e7d738
2fef0530ee054508
e0df07f8160bf0dd
230d1d2d2820fee2
19f7cafa1bede01e
0b100e042e020912
e503befbee05f400
f901232c05022bd8
e32728e105c6151f
341b0c02f70503ef
ddd01eca0ade0503
2aed172cdfcb14e0
a0f612d503f1ddfb
021c3523ee07eee4
0ece02fb23c5c7ef
faf12cfb1dfb3bf0
ef1af0f521ea0f11
3649e916bb1f3203
db1416e6ecacf2ec
ddead3ec07281f0f
19f6cafb1bede11f
0b100e042e020912
e603befcee06f400
f901232b05022bd7
b9da09f2f4d1b914
ff170901ea0ce5df
cef90ee2f3e20607
08ea1221c9fa2204
293f0ee82601aeec
05dc0b380804071c
ef0406f1f016f2f8
053f0712031207f6
e40ce4ef1ae7d328
170efd07f2f80cfb
fdcdf02c0dfb170c
1527f52a3d4d27ce
cf22c3da03faee24
2e0a4231f34cee1a
24e917011fedb9f5
440c0e01fb22e6e0
b8db09f2f3d1b915
ff170901ea0de4e0
cefa0ee2f3e20606
07ea1320c9fb2203
d2f0e3d116db090e
220e32e4e508e90a
fa1cd9fee3050dda
0d26fd0a0e04ff06
fefe01f1068ed506
072df33c03dde6e0
21fdede5f001ef1b
090efb11f00c49ec
ee1306d611f0fb33
15d30b39edf93d3c
f3eafce430eff90e
20252307ea1523e0
20e2ddf4e2bbfb0f
49e60d11151d27fe
c20c2d0f350fde54
3104fbfd133a3119
d2f1e2d215db090e
220e32e3e508ea0a
fa1cd9ffe3060dda
0e25fd0a0e04ff06
f5050ff607f2c7fe
1406d22ae6032c02
c3fa0ff0f2e1e5f5
1007131cda091218
f418e701ef40f043
37283bf7ea433d0f
c4edbd02d9eb23fd
f2ef052d341c1615
034ae8cbd4ec0332
1a03fde7cbe0f3c7
ee021ee72dc8ec15
dc1d1c23160e1a07
ddfafad912c6f220
0f1e0dfded0b1f22
15dee0fa0fd2001e
451dfe1ce12b05e3
f5050ff507f2c7ff
1406d32be6042c02
c3fb0ff0f2e1e5f5
1006141cdb091218
e92b07e905b4fa13
fbeaf719d11dd1d7
0a07e3cb02e4ad0d
fa0116fef1edf0f2
bbcfe82303d4ea0f
0d1fdf0bf34df1f7
0c09f6f10ff1faed
1b00f721d4fe44e2
cbf80dc304dee50e
f2070ff1d600f610
afd102eb1a15ef2c
311e2026251e2802
d4ece5f6f6d3b81a
f6e64be02f062f09
da2b13e4e50a1e04
f320233211f80f05
ea2b07e903b4fa13
faeaf819d21ed0d8
0a06e2cc01e4ad0f
fa0216fdf1eef0f2
f2071900eaf0dc4d
211104fc142cf4e2
f2fec7180fcacc02
f2e12719ee150800
def71dd0f5fabafc
37e607f1e8240101
f9fbdeb636dede13
19bce2180c1f3417
12f9c9db00f7ec0e
27123d0c132210fa
21e813f1f4d4f51a
0116e9fe2dd32fea
c80acfd027fe25e9
0a0d29ddc104dcf5
ccdb15ba08df0810
3834f4050d0418f1
f30819ffeaf0dd4e
211104fc152cf3e2
f1fec8190ec9cc03
f1e22818ef150800
c9104cdb2ddcdcf5
0df10450052aeffd
eaffebea1a04c01c
0efe0c24213de7f6
f204d1ebff07e7d7
2def0b0a210326fc
b8f31a1207faf816
272520daec050dd9
f505dbfcf5e7c2d1
21dc0900e52830ed
d5ea00eb2a0efa16
2fef021ae90b1313
01ecf4d1eeb128ec
e5010913ee140a9b
12cadde6e4f90317
e11140e91b1619c2
c9114bd92ddbdcf6
0cf10650052aeffe
ea00eaea1a04c11d
0efd0d24223ce7f6
2beece22f7050406
26fa2404d9f51cfd
d2f1f9eb18e403e6
02e913fd23301ae2
e2d920ee46c9030e
e219fa172a072ef7
0de7f807f5f1e42b
dad20d2b0f272501
e30dd8f522e6ece1
0ef9ddc71a130aec
c1f515b5e50afa2f
30e62d37fdfc07e3
a115f5dd35caf519
f8fc1329e6fe12f1
bcfefdcdc7dbd8f2
20332ff5f224fcde
2bedce23f7050406
26f92403d9f61cfd
d2f2f9eb18e403e6
01e913fd232f19e1
