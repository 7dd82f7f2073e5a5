1dda040124fb2205
0ef9d6fff20b021a
0bf92e0e3512f1fa
1707122fedef0cbd
fdf000f31f03fbc3
18511316fef32ef0
3fe81fff4defe3e1
0807aad9c209eede
22e70c0304eef7b1
ff03e02120dfee43
1d0d44f5fc0aede7
f700fac9020b0d2b
1c1afeee0e0ddef6
d257e525f1a9031f
d8da01e7e701f8bf
f42de9e40d081545
fcc9022b0ef1ff01
ef1fdd1ae9ebc50f
0c110b02080be3cb
0d35d70f0fff1c0f
fcf925272b16ea10
e4e1fffae4d00929
f1a816ee360323fc
deebd2f6c724e035
e8e82bd024fd26f8
e5e9145df1de1be7
1ce4fafc2b46e3c6
ee16e41f26f8e92d
fbd805f7083fdf21
e322d303ee1c2715
102607120fded0f4
f42de9e40d081545
fcc9022b0ef1ff01
ef1fdd1ae9ebc50f
0c110b02080be3cb
2251cbfae8d3f9e4
0cf034f138e819a0
f41df217ebef0bff
07f91c0d3733de03
c900d60eddea1009
09f111da071b02fd
04f8d211f3271e12
e6ef25e7ebd51e19
0d0d04f8e8e32512
1524e8caf21bebd1
db0ad610de1e2b1e
1fbc1cfefcf7f8b7
f120d9dda9cbfe2c
04c7f218de11e4e5
f6f8fdf5e836d8fc
15fcdb0af64218f0
2251cbfae8d3f9e4
0cf034f138e819a0
f41df217ebef0bff
07f91c0d3733de03
e11bfb07a21acff7
0cf732f8100ac8e5
e31406e1ccda061a
fd17191721f7e1fe
fa1cfd15e3f7f20b
defa07b9cd28eaeb
06f013360ae1022d
33df0d1722d3f5c3
e3d7af11e5f0fe24
10fa1adcf0dee917
f420f6fbe1f04a1a
16d939d62b1af901
f51c18fdf2f1d815
22cc1a0fea1a39ee
110ccbe4d6ff1116
dbad0c1cec2af3db
e11bfb07a21acff7
0cf732f8100ac8e5
e31406e1ccda061a
fd17191721f7e1fe
00f8d6e0e0e0e31f
e70017cb1041eb29
dd2de8efeed32e1f
283346ed0aeec6d9
f626def6f5101c0f
0ad8fbcc25070dcd
fcf5d723d1fdf2fe
ff010f06edf2ebda
dcf8d0e2edfdf4f9
0ed92d180bdb3afa
1232da18fcd44117
f3dcf3ccfdee1fd4
ea3a0f00ece8c827
fee027f32915dad4
e43912dfba12151f
1114cefcec22f316
00f8d6e0e0e0e31f
e70017cb1041eb29
dd2de8efeed32e1f
283346ed0aeec6d9
ff1ef3e5172d4807
e1dd08bc204bd2de
050bec05bde52231
3cebfce436f122df
daede9ed19063d30
f4fcfb041e0d03d3
ef08d0e002c0e3fe
06dde912f30d00fc
e33de4d8f30b0d0c
fd0a1acf0df21716
2507f0e2eafadbfd
f3f236d920e7ddf5
ebf4ec1cc7e70006
23d722dd061a50cf
f13de533d9ee3007
26f82221fb0605d7
ff1ef3e5172d4807
e1dd08bc204bd2de
050bec05bde52231
3cebfce436f122df
d70c16d5140b201d
e759141e303747cc
2e0ec717eb134b24
2fdb10ce431813fa
ef0db90ce80813f1
fdc73ded042ce6df
f11bc81bd6f2f504
1a131510f7110fd0
f5faed0ce8daf909
d2f31df127f10307
e92b03f9ee162a00
14e8f61a0ae80ff9
be2f011234e71d0b
0ae7fcf92c240de3
0a491007efe9f032
0be71be113ecd3e4
d70c16d5140b201d
e759141e303747cc
2e0ec717eb134b24
2fdb10ce431813fa
0e32eb1a04c2d305
20b53e0cf529ebf9
e903f11cebe02f04
2f01ff012a2b0203
0028f80d2eddeb34
3beb1aea13fa0718
fb28c813df031315
fa0df6030a0ef3fd
0c17150dd601203c
fbf8030b2205012c
23e1eae7bef148f2
20c356fe27f1fce5
e714f61df52cf72e
1e14fd03e20321a3
2d18e104d6d8e42c
15030e021cbfd9d4
0e32eb1a04c2d305
20b53e0cf529ebf9
e903f11cebe02f04
2f01ff012a2b0203
df26f912f60506e0
20fe00c914f936c5
ed0116050feb06f2
f6e135e232101806
f40e0503de2bfa1f
052421fef206f8d7
0c2e0cdbeaf70535
fcf5270f3321ccb0
083be111d91c0cfb
2fd42a0106fbf5f0
10f6ff04bfc3f70a
31e739f912fbf9f2
fbf9d307eddc0439
f1c34af4173ef799
d207fcfd1be6fdca
e6f6e506fbeab522
df26f912f60506e0
20fe00c914f936c5
ed0116050feb06f2
f6e135e232101806
ecfa17eff2df0904
29e7f9e8f31ad0d7
0e1c1cdf22f923db
08ee56070e1629ee
eb18f11a01e5c511
fbfe34e30bf700e8
220f0bf1de0feb19
30e62ae7f20b0df5
d61acd19dce7e9fc
1aa5f6fb40eccdf5
e822c0fbe0ef243d
06180508e9f709a0
1e11eefeaf170efc
0afa28d710191b2a
06f814ebd40b272a
02ea30de2433c7c7
ecfa17eff2df0904
29e7f9e8f31ad0d7
0e1c1cdf22f923db
08ee56070e1629ee
c226091dddb41306
07012ffb271de60b
0a0fef2d18212226
1e0efcec1d450104
eb2011fad8221b3e
32f034110ffec8a7
1efdec0ff9d52c21
1cd226f6dfe4dff0
f304f8fcd712d50c
f4c838011c2c0b12
eaf71b0b05e6d2dd
f9f13b1300e93103
ee23ce1fea001e1c
d2ec4102072101bd
11241e07e1eff010
1df5fb183fd404e8
c226091dddb41306
07012ffb271de60b
0a0fef2d18212226
1e0efcec1d450104
e1fdb4ebec02ff0f
08dff7f8f9efe408
c7232fc6fb0ddf2e
eff7f9ecf11f0de7
190da51bdbf5e411
f2d9f9c9ede8f7cc
25d4e3ebca0fef1e
0a01280f1a21200f
efe1f711eddb1d13
28f74b1e0af1c0e9
042fef17d3fcc4fd
21dcfbf81c21bfea
f1230235edcb1001
2fd0fbfb12fff70e
0f150d1ee9d71f46
0acf4e0321fedfd9
e1fdb4ebec02ff0f
08dff7f8f9efe408
c7232fc6fb0ddf2e
eff7f9ecf11f0de7
1922e2fcd415c827
1bfe0ddb4c0bbeed
eb260213eec1001a
27f222f309310c0f
0644d5c5ebd9eb26
19de08fff9f4180d
be3ef527fd0cf706
f1000f01090201d6
43eb0bfb22d12836
0efcde00260128e9
ef35d2e5d0ff2119
eafeffea130ff11a
d5f0b0f9ff1e033c
022438f9e3fed5f2
042adb36d10914f2
2bf1faf6200fd5d6
1922e2fcd415c827
1bfe0ddb4c0bbeed
eb260213eec1001a
27f222f309310c0f
b531e1f8c2270b11
1101060ef30d10fa
fd11c8ff2fe92329
ebeae7092d1e0008
e11ad8ecf2f2f740
281012f91304dfe2
2de84afbced91c14
e4ca1dcb00160f0f
0942e7ff18022e17
0b0322e00f3e04f2
00fdb901f2fb1010
28f262f723190d08
0d0a0903d82ef205
01f538c20fee10d9
dc081308fc1c0c0e
12bdef114335fac1
b531e1f8c2270b11
1101060ef30d10fa
fd11c8ff2fe92329
ebeae7092d1e0008
e23bf243e8dcd015
2ff810e5f4f8fbfb
e013e3d4b113124c
d20b12f20315ec10
1d100013b71a1009
0710491efd1014db
fc41ce23faf4f71c
e9e4f3352022f2f7
071aebf7d10018fd
25ec161cf1f025b9
ea35bcdbf4c70f16
4b0d0feaee29d2c6
e8f3eb1bed0e0efc
08fe30b01521eb10
202429f6fe01130b
09efebef1cf9fff5
e23bf243e8dcd015
2ff810e5f4f8fbfb
e013e3d4b113124c
d20b12f20315ec10
f0facde802ec0b22
09c52bb6fb1d15f7
fbfadf1e00ea321c
32fb39111dffd6ee
dde0f0eec0c7fc25
def3eaf2e4c31017
203dd5d2e6f6f611
0dee01ed0be728f9
11f50743f40e0407
f6d9f11bff1b1ccb
dd02c5e3f8e212fd
f6151f0ae92712fe
b229fb08ba1ffb27
efe2f1f52df803da
e13dde17d2e83c28
04d306e82f27c5f1
f0facde802ec0b22
09c52bb6fb1d15f7
fbfadf1e00ea321c
32fb39111dffd6ee
f1e1f5ffdb0cd711
ebcf12ef2be710d0
f610dd0b0cfdd6fa
2af3f5fa06fae5ec
0e2bdd10dab0e4ea
25d8fb161d11e6ce
fb1ddf21e520043f
cced20e50bfd09f2
fa06f2ed02e64bff
fcc6eb1f151ea8f2
f5e0d251e1f00e0a
17d2001e2f470cdd
d33403f405ef1e15
17df432ae1100815
ded1e60fdd14dc28
fbfc29cd16eae3d9
f1e1f5ffdb0cd711
ebcf12ef2be710d0
f610dd0b0cfdd6fa
2af3f5fa06fae5ec
e812d8fddbe8ff1c
25b02b0b1d120000
f726bad7ec2a35ff
fdf0191721d7f5ea
ec10c9fe00defa18
0ae2e81b291b0003
e8431232e90e0218
d50a2ad4e7291bf6
f3e40bf802c707fd
04eafc9d37f1ddd6
effdedf218063b37
2ddcfff30f330eda
f0fa00d2f5ff24de
041116def5f713f3
2e2fd8ffade90d20
180917de0c0633b7
e812d8fddbe8ff1c
25b02b0b1d120000
f726bad7ec2a35ff
fdf0191721d7f5ea
03dcd11dd912e02f
ee0520e331361a0c
f3092f0202fb1a0e
21fc59f1f8fef102
fe38ec11cbffd52b
fbf302e61f02e6e9
0503f5e003dbfb16
15df2f240bf21af2
eb28e61113fbe63b
0ec404f14310d1ff
f330be2d1bdf4422
2609ee33f823cbd8
b92a0810f1cd1e16
00ec00eb170702e1
e905e50cdd13c00a
c2f2151929dbc61a
03dcd11dd912e02f
ee0520e331361a0c
f3092f0202fb1a0e
21fc59f1f8fef102
f5290ccb00e02424
0fe614d72afee8d5
d818e6f200e11a01
00bb33e50d2003e0
2fddf4f5f3dde327
dbf21bd91b2ced1a
c823e9eaed0b1049
49013de10ef20aeb
1f13d91ccd27d72a
2117ef0019ecf92b
dfede507e1dc0504
17ba10dc22f917ec
e90aea18f5c5c9fe
f8dc29463005f2e0
2e0010100ff63428
12e0ffecf0dec4f9
f5290ccb00e02424
0fe614d72afee8d5
d818e6f200e11a01
00bb33e50d2003e0
f20ab7dbd2dbed52
48f8f9031830f6e3
0708ebf7f30c1340
2bf4f3fd0c29ea20
e711e51bf5162a09
24b51a013aedf426
0c1a0f1edcbdf0f7
22d109f6fb0dfadc
bf0afbf7fb1e0d2b
0be720223212e1d9
0e06ff36dc2e261a
eb050effca2719ce
2203de1bc6dbea0b
f50b08281a0aecfb
fff8ca28131bd408
d1ba34d9fe03f403
f20ab7dbd2dbed52
48f8f9031830f6e3
0708ebf7f30c1340
2bf4f3fd0c29ea20
08f9d5dc16fc0631
170e01f023f5f50b
03bb00061afd1405
01fee8d8120cfbf9
0b29c82af5f2f231
39e62b2012f1eecc
054fed150cfe2e23
0fe61e10010d0421
f658f80400f705f6
11d02cef350e17c4
ff2ae10bf3c72822
3c32f5df3810f7de
ff0b0101f6f9ed26
d90c533a300ef9d3
c64cfc00c4efded9
eaf6facf21ffe7fa
08f9d5dc16fc0631
170e01f023f5f50b
03bb00061afd1405
01fee8d8120cfbf9
fe32e52204fada14
3be32119141ae9f7
953b00ddc6d54449
e21d0e022d00ec02
e10ad909ddfbe255
eef53ce113fc02e3
0a0e1a27d4f43e12
d4f6f1eb0c0715f1
fae106301ff70dc5
dede27ea3b04e5ca
eb25eadd0904e716
0de91e24d5121915
e8181013e9e8fb3c
14f834181a1ad701
f514d209e010dd0f
ffe515e80a00e8fd
fe32e52204fada14
3be32119141ae9f7
953b00ddc6d54449
e21d0e022d00ec02
fc37fb18da000612
f9ec040527fb44cb
fd12d1c8ca0ae24b
2cdae2351429e000
f2eed11ce1f31cf0
06e1f4fbe450d8d1
d80c0905dff4d6ff
f7fd432df4060f0e
0f09d01b0df23d03
f6fc10df3509ffc8
da0bd720cde20f12
01ec02e200abedee
e4eff309d3d9220b
eb0035ec13f60ffa
d926f93711ed11e9
00b9140af003efbc
fc37fb18da000612
f9ec040527fb44cb
fd12d1c8ca0ae24b
2cdae2351429e000
0416dd180414ed0c
f5ff2b3109e70120
e42cf500e0ecfc06
33a83df0232a14c0
031cfa13f50b030b
360ce1050ade1906
fef0e0e20bb9fc30
f309feec1607c3df
f605f216f2fb182f
39c933bc0d10d2cd
f80d06fbe0fb1024
410a0bdd2526d427
f80ae803071e064a
e0da11213a1d3b26
1b180dffe7c80737
ddf241f116f4e805
0416dd180414ed0c
f5ff2b3109e70120
e42cf500e0ecfc06
33a83df0232a14c0
0000defdc6bdfa39
2b0122d50b012406
e308b400df0f2f17
d9dc1bcbf3eb03e3
db13d734f8eb0702
0ecff91234110333
f319d4d0d1f6117b
12e90c32050bf1cd
ea0723f4e1e6f4eb
0000c90800ebf2f9
113cda1df91f11f4
fdd8fb12080afde2
05ffd82cfefae31f
f6fe03fa0924e9d3
f0e6ccdd15cc1b0d
26c815c13bf5ec02
0000defdc6bdfa39
2b0122d50b012406
e308b400df0f2f17
d9dc1bcbf3eb03e3
07f6d1dbd1181711
ecf20414173005d7
e550d2eef2eecbfa
06d800f604e5dae4
1141dc0ed80318f0
1a0d3cf21511f802
f4d2ea26e3d801f9
1cfe06eb2515d1f1
fe31ea1a0e380a51
0fc00ff8113bf2b6
fab5041efc17fd55
0df1080de244e50f
eb37d42bdbf80e2f
0c000ee7f9001518
160dfce3f40de9ea
38d4ff0f3f1701e6
07f6d1dbd1181711
ecf20414173005d7
e550d2eef2eecbfa
06d800f604e5dae4
30260506e0e92733
d3e318d114e800cf
ee281507f7dad704
0fcd1ae4e10bc2cf
d719f6f4db091f39
09f9ee1205f00428
c423ca27bfce130f
27d1f4f30844f302
1ae0c8e4f105dafb
09d61524dfe3fd12
f1eeefe7e70d0118
0de77fe710f2fee4
f9f80a32d2f6ee2b
1bf101f0f917dbe9
e40bfefacefb00f6
fb0b2307262507cb
30260506e0e92733
d3e318d114e800cf
ee281507f7dad704
0fcd1ae4e10bc2cf
f550be00d0f02849
13f722f427fa17fc
ed23e51003ea06e6
0feddbb00ff914b3
afff0409ff053316
24ef190216120dd8
1816d6081a15f804
1fb02b23321d07ac
04f5f2bc1bea1410
2b030305242df6fc
fb0aeb1eecff181f
c9f204efe0d4f2f1
0a0bca18f0de07e3
f121fa0252f7f3f3
fe02f1f8f9d4ccfb
05d314ea3112dc03
f550be00d0f02849
13f722f427fa17fc
ed23e51003ea06e6
0feddbb00ff914b3
dc16daeaca082f2e
dccd20cc50eae8c3
fa001e1cd4dbfcfb
fc1f32eb261b0eb0
cf0eecefd72ffa0a
3edf08eaf2260ae1
1128f90802111bf8
f3e5440e291cd7e8
1a1b190de8cc1615
1bf7350aecf6f6eb
08050bff2503c0ea
25e34e091a0cf4ed
cc06ffb7fadbf6fa
f4061208eb15f605
0d24d24feee7030a
12dae0e112f1f3d6
dc16daeaca082f2e
dccd20cc50eae8c3
fa001e1cd4dbfcfb
fc1f32eb261b0eb0
f71bdb08c4c7f308
0cd408011be0e1ed
0120ce28f3e6e0f2
2cdb000de608edce
16311321d5e60336
d6e818dc1128fdcc
0e2dd8cc1e193317
03e8fbc2210302f8
1418f10cc002d614
1a032ddee52eff16
eaddbc02efec120e
3d0c350836effedc
0d1fd3060c30f818
f5faf826f30402c5
d60f02dabdc2fef8
3c0ce1ee0af2b903
f71bdb08c4c7f308
0cd408011be0e1ed
0120ce28f3e6e0f2
2cdb000de608edce
0ef7ff17f2f22938
04bb13fd120d0c0f
1646f6ddf72011fc
050a25f13ae22bc7
d100fc38f2daeb0d
d6be02f13a28f0e4
f7edfa1c0bce33f4
1d111df134e7f3e4
0ecdf00d16effc06
32f630051424e705
bd0cb6f714f00c29
24e418e819f303dc
0e3bc115f3061222
11dad3312ad50dd5
db1dd5e1c9b7f809
daebf5f1e309f6fb
0ef7ff17f2f22938
04bb13fd120d0c0f
1646f6ddf72011fc
050a25f13ae22bc7
f13eee18d3e1162e
2febcdec0518fbea
e033e7f5020bfe0b
fcd721ff3f002f2b
ea04ebc3f1e429db
080d2b0b02e9f6fc
f80dde1104fdff32
2af42dff2108d0dd
e337c2c9bc02165b
cafcecdc21f31819
1803da0fe7dbe7fc
22f3dcd02914dd9f
faf8cc0c031605f7
fbdce1ebf0260be0
0adfc51ffcf2f30c
0bde1ef3f318ded9
f13eee18d3e1162e
2febcdec0518fbea
e033e7f5020bfe0b
fcd721ff3f002f2b
2ef5df46eaf139ef
1b1ff7200623fae6
dd17052fd0d6e80d
160f242d1825e6e7
f4140224f1cfff16
eecb280e44ff20e4
1438060afb050626
0008ebfa0afb0bdb
d20cf408cef1020d
fad707fbdc221ce7
06feb628213b2219
090b061317ebc106
db17b4f0f6dedf3d
0eab03081ac423dc
ec1cc802e10d0904
1fde14f71a3bc50b
2ef5df46eaf139ef
1b1ff7200623fae6
dd17052fd0d6e80d
160f242d1825e6e7
001a051803eee70c
f5eaed0058f9f1f6
e5d7faf420040115
17ed35fe1ffffd09
f8fb0c05010b24de
36fc3ef533fbf7c6
da41add5e3121f3a
dbd31a350a18d6af
f120f83ef1e515e1
2b0d1afe4037f8f0
43eefc0b0c18f2ee
05ea28ffe51bdac7
ec27f11ef1190343
08da07e9113523fb
1321d51dd3ecea1c
32e3eefa051b0d02
001a051803eee70c
f5eaed0058f9f1f6
e5d7faf420040115
17ed35fe1ffffd09
f2efd31c04f1f423
efdff4db2c2a2325
fed6eafbfc0c080d
01ec2022102708b9
dc1ff8e017060b0b
38be11dcfe12ea00
0755db12cd024043
04211efb0c3fd4de
ee15ae13d1e5fb10
e5f7171818f3dff3
e70ffde4010e272d
23d4f9e6e8fafcdc
f322f62bc115c110
1ef8daea3916c107
1614e4df1916e01f
fbfe29ed371a2218
f2efd31c04f1f423
efdff4db2c2a2325
fed6eafbfc0c080d
01ec2022102708b9
303ae00ff7ecfe26
d7f403fa0af7e8f9
ec11a3e4d818e33c
2c042be320070ae6
1b0c16facad6203c
3518421d20faf5ed
c94214bae3012605
08fe00e3180df7fc
f20dcd10f7da181c
0f0ecdf9230aecfe
0c20d025f6e61813
eb0815b9fe160522
f719d4150c20f40a
ffde092021e81ecb
e025f81af5f6bf0f
38dafbf8f041bbf7
303ae00ff7ecfe26
d7f403fa0af7e8f9
ec11a3e4d818e33c
2c042be320070ae6
f7fe0e0005f9df3d
01fffaf1dad720db
dd34f4e907eccf29
eec7f7113e23cff2
f636f8f0d0e6e4f2
1d1514fa061819dd
0b0fd713ebb30926
45df37f132fdf2e3
f9ef180e08e605f6
f60857e229ecc6ed
fb1603f5eefd0303
24beee1a0127ee04
16e5de22f60e0704
03b953ed3eddd6d2
fae8de47e0fa3efd
08e81620040500e8
f7fe0e0005f9df3d
01fffaf1dad720db
dd34f4e907eccf29
eec7f7113e23cff2
1838c61bea09fa06
e7e4ff1cf30cd1be
f4ffc80ad4f3174e
5bff1df95f2b01dc
112ad033d5daf9fb
110e3421152befe7
e841fcfeed0de321
06ff300816f2f4d0
e539f32c05fde6ff
e30e03f610e6f148
ec10f6fddee2160c
f716f6040b00f9e6
d911d1040c191cdf
34e92fcc1124fdd5
260a26f8fcd7e21f
0aded114ebefe7e6
1838c61bea09fa06
e7e4ff1cf30cd1be
f4ffc80ad4f3174e
5bff1df95f2b01dc
ee0b0e2911f51e15
05f834211d16effa
1603c909eceafbf5
43f02917eee40dd9
fe0cd526f906160f
1ef216f441ca10eb
f50dfe0be2ec11f3
0b0df7fe1908f6ea
f3110712e4061809
f7cde3f50f1d299e
e7030e0de50e0a53
21e553060fe1d1ed
fe39cfd400dbd8e2
d0d8f8dd26f7c9ec
1b0fe414e180e71e
2ee81905010af709
ee0b0e2911f51e15
05f834211d16effa
1603c909eceafbf5
43f02917eee40dd9
