09081ff30e3103d9
d42beb11ceb5152a
0ad913ed12c0330f
fe11d7d3b9f8f527
f8f405ebdb37ff16
2303040025c90a2d
f4e5f90700efb1e2
f918d219e0f13c35
10ff010cf23702f7
db11d5fae70cd12d
f6f42bf92dffcd1b
f80e09c8f2ffe612
2fd91bf934d9e4e8
e213c51bf1031f11
17ebded926b4fcd8
fd3ecb11cc0d01f0
27c62febf2efdff4
232be6edc51303f9
040ce9e0ec0425f1
fd3ff7fed7ddf843
de0536f5ec2cf588
e307eaebb2f2f01d
29082cf72311f4f7
ee25eabefbfdfb31
09bde9ec39fbe207
07e4f828ebeb19e9
28022509fc270afe
ee08e20cfcee4adf
15ff1ae9f9d4f2cd
ec0ae732e7f2dc21
e1ffdff9fb1aeff7
033bca13cb0e00f1
29c62ee8f4eed8f1
2025e3f1c412fefb
0a0ce3e5ef041df7
f71ff33cf2213bfe
08b80501303d06b1
db48111ceafa110c
35ec4ff5dc38200a
3c1ee813e4062423
f8e2debc2cf3f0db
03fde327ecedee06
15de1903f91df5e3
d5e1f1f4b10bf015
33f218351beafdd9
0837dbcae5f3201a
f72ff5ec0afb2231
0405f222f90134f5
030308f9ec1200e5
1312d3dc0a011f0d
0bfe36ef2b0a08cf
fa20fa37f51d3cf7
09b605013233fcb3
da500c1eeafd0f0f
3aee4bede5361e0b
0818f117e5b6de41
1ab6c30e261aff18
b205e30008c43822
e1ccf4f20cf30bd9
08f5c406e0f8feca
f8e51fe51b0cf7f6
140cf625bf1d1af4
f50329fe1b16f7f4
0218c22fde00fc0f
28090d061bf7d901
0925e52bcf190e0c
16e41d02fcfcdeb8
be130a0d2cd31905
fddd1e480fe908eb
1bf5d60ddb2fea15
f0f304e2faf2deb2
041df41ee0b8d545
1ebccb0d240efc16
b00ee4fb08bf3626
e5d1f0f10aee04e0
ccfacc1af2fdf825
0ef001fd0c07e6f9
e11e1e12f5031413
e3ff060133f40efe
e43bdd10ef130e15
5adf0a353bebc9ea
1bfcfbf9c0e2d74d
e8d11fd53123fdd8
03f8f5f00dfd2a0a
15cb5fd92419ea02
032cda291dc90ef4
f4d21d122722daea
fc16ff3c13fe0e15
03ecbcfa1be81105
0fec00f607033f10
c8f937f513ec38f7
cafac921fc03f925
0bf00cf90709edf6
db1b1713f605150e
df020bfa26eb1100
faf7eafdc8df1b3f
172b51f10ee5def1
1c1a190af8e5f027
f2e24ef4f806ef13
3804f6e409253502
fd001aca2a1ae5cb
e8eaeaddf01af419
eafe19b82c1aec0b
003c1417cfef3f16
3dae1cfc280628da
e36aee081a0409f0
07eb0df20a1ceeff
dc25c3f3e701250d
ebfce6c90ddf0f01
00170705f91aed3a
0de3f014262bfcf1
fcfeeafcbee6193e
10294cef12e5e5ed
211a170ef7e6f724
f4e04bf1f70dec18
3b39ece6e601252c
38b92acd55061ceb
1a15dfe0f91cfb37
fee015f52afddff0
c32001f602e616f9
0b3213e02fe5d8ce
de11edfa00d03412
16d90de52211e50a
0f11f127e7f425fb
35292be8fefe0ef2
f208f6ffe646e305
edf11f0e1fef1a00
5846e522deef4019
f0fefcdbe51e0904
dd140c13d3d70707
f2f5efeddb1d0dd9
3d3fe9dfe3fe2431
3aba28c954071be7
1c12e3e5fd1f0134
f9ec16f827f9dbf4
1e20050817c1dd19
20edefebec06e0f1
040608eb01def91f
cdb519a032ec12ed
f531f809eff13624
19faf1d60f0613f5
f508dccbc6c4d814
d5ee4101fbd7d7e6
1110e81810251e0e
31f453f71d12c1d3
eb181504f31f1af4
13fde6021fede602
b835f410d80e1be4
e30420ce332bdff1
f71eddefdd2d0ef8
e6011aec34e205dd
1f16070711bddc1c
1fedf1e8f005e4f0
06060af307ddfa23
d0ba14a832ea12e4
d316fe21d918290f
22fa04e90c21edbf
2df717e3b512f2f1
01e71ffdf9c7d8e4
f541ca3f9008ea2e
f4f212d00d24b705
0f2bebfacdfb19ed
f3d9e4f8f901f305
f40fc90925ca01f4
02c309d7150b2b11
0e26063000080c0c
feef2315e00019c2
f8f8defbf033121b
043e1bd90dece7ff
2b32e2d9e2e21714
17eb02e81925c7dc
d6180420d4212513
23f5fbf00d1fecb9
2bf818dcbc15edf2
f8e516fbf7c2dae1
e815be11f2fd0018
1bfe51ec2804beb4
290ee36d08d404f6
f6e92c0e1cdf0e01
ec19ce07e5f0d20b
f4fa0cfffe1cff2a
e751f3dff0e91f2b
01cefad910f5eafc
23082027bff9492f
f1f61f05e301ddec
1b2cfb13e2fafefd
22e7e00624e7040e
d6e71411d4f0defb
d9f910f911d4bdc0
01f6f61cca29fa09
10dfdb03e8fee4f3
e719c608f6fa010d
18f552e632ffc0b5
290ee46ffbd003f2
f6e1340818e103fd
2f059e18cd010eca
fef20404f8070bfd
c1ffc80bf713230e
01fe030d1b1c0508
ea030110eefcfa02
fdf208161be403f0
fa2ee5f7da2b00f0
0ee7fad8fd40a0a5
2e0de934b7230e55
e8e607f8291f0c0a
220bf22abde6cf10
e3e312d5ef01cfe2
1300dff51d011f1d
2fd8efeb17c9f6f3
07290a291cf71ef9
07caf0171befcdf7
3411981fd1070ec4
faebfffff9050402
c3fbc60dfa112010
05f8030a1e17020a
0df209ebd2ee10f9
dc0c19100cdafd0c
27f7e7e3f40c281e
1af1260745ffc7b7
c531fc2022e5fbfb
03f8dab30eeb03ef
2afadd0fc2da192b
10df1bd6ffb500ef
27190123cfdb0cf9
fff007eef215111c
f2140532e7b4510a
f4e413cb2bd1e915
de2aeb12dcfe0e0d
eae1fdf706e5f4ec
f644dd21002ed026
02d9172f1200c4e2
0bec05ecceee12f7
de15160909def80b
28f3e6e3f5082c1c
1df1250745f7c5b6
04071732ef09262e
01e1d0ec020f06eb
0e120aeecf0ee902
d3e608d80b19cfa0
20fdd621d5de10f0
eec11bc828cfef07
c51afd17ef122a3c
f6d900fb2702ced6
b322080c1e1bf1fb
0a050f0e1612dd40
1903e518f3ee180a
0dbee5f2f2f010fb
0202d81ed4282613
e2e838020a00e444
14d2ca23cb12f01a
e4eb13161d1402e4
07061332f2102335
05d9cef4021107eb
0b1407eed414f004
d1e507d70d17caa1
122bfcfdfd020710
04ee1ce304cee9f6
04e9f2fcddf43007
07e6ec05e512d2e8
2e34d126e008233e
e00beec207d3d6d6
16e4f720c90deed2
45f6fdedecfce4eb
fe2f0307d102042b
1de128dde42400ed
11211dc0deed0aed
f30104f2400a47ec
050edeff140606cb
eab521f024fbe814
0dfee03ac73e2102
01db02d73315bacd
1528f9fbfd050e17
07ee21df06cde4f6
02eeec02d8f93305
02e9f70be815d9f3
2322f50c08f1f925
f1ec49e9e90eefd7
d5dc1a010df222c1
02d310f32d02c537
fe02f745c2360819
1dd6fdcd16fee7fd
f7dfbc0ae8250002
f9def7bc33eedee2
0603070326f62d05
e2f100eafdc4bde6
29140c04cefef2ee
f1cfe405300bfbc0
fa2be9170a0fe60f
1903ead81dfdf9ea
022aeb1fe4d00226
c9e4283e3df2db06
2120f01306f1f528
f1ef45e2ea0ef1d9
d3dc160211f120bc
01d316f52702cb3a
29f4cffc14ec15fc
25e5130d200ceb15
111d1c43d8ea44ff
ccf029ff2ed8f3eb
131040070502ff09
fef402dcf8f81ee5
27cfed37d7f61906
31fb28fae5b323ed
0139eb0e12e7fb0f
e1c10ee406faf0fb
ce58ed24fe2b343e
e0f60ff921efdd08
eadfe90900f738e8
e4fbe6fb59ccd8e1
0c36f130c7ed14f0
f9e3fbf72412eaec
23f1cfff0bf114f9
22e6120e230fe90e
12181743d4e749f3
cef827002bd4f4ed
dc11fa08e00e1c26
fef0e7d41a2807d4
fae20a04e0060eff
e3c713cb5c07f4fa
e0dee72be425220f
d4c1e11e02dfbcf9
130507043ee8fdfa
00a71bb40ff82612
20fa17fbbf13300b
c7ec12fa09e30fea
1c08e9270709e312
b1e619ec15fcd9f1
f21ce119f1f50031
29f4200ee3f0e31a
080eea1bde2439ce
30eaff0209ebcae9
e10bf70ce0101326
fdefdfd4162b0ad6
f3e20d09e5031301
ddc70fc66302f3f9
21080bf013fb3821
e7f7dbde03e5df08
073a0f15e70adff1
04e03ad217cdceee
24f1c12fe1131221
c20b08fd14fecc09
163cee14c0e323eb
d62907ec11f4fff4
061af522f30015f5
01d524fe2905160a
ee150f14e513c721
c8010fd007bae1df
f8fc15cbe3ec40e2
fce717cbfdfac7da
bb290ceaf3022021
1ecde8c3f7122612
250905e810fd371b
dff6dae101e1db08
0b34141be609e8ef
fed635cd18cfcaef
05ed1a0a0c1f58e2
faff37ee0220daf6
3d21eb05ede3e3eb
4ff023f80619e3c2
0c152519deee141b
f4eb00be0fff01eb
f20410ffef1ffde1
ff06d205291ceb39
f426e204c2181eea
e51520ebc8def7ec
4dfe0ffcd20b0f31
0ad402f32ebf0e10
1537f12fec0937ef
efcd19ca08ddece7
ff222d41e808091d
dafd33e517cfdcdb
fdf218090d264ee1
f2fe3af00627e0f4
3c1df001edeae4ee
4aec27f90416dfc6
132fd2d1d5ec1be5
c708fa00d4f1b2c8
151a0823de0ae3f0
dd033c910607dde9
15f705260202d8ef
e6e3f1f735f102d9
251bd31df13f2101
fcf6cb0afeea0307
0e1add160fd81de1
f7ef15dc21d1e8e8
c8170726e223610b
20eef7080eedd7e8
0d57010a1ae414fb
1debf3db37d1e906
09e5170fd324f6f6
dd0b050a19f60309
1f2bced0d9ea19e0
c50cf2f6d1efb8c8
1722092adc0ae7f8
e1023a8fff15d7eb
24ceb91df219e103
0dbb06ec02ed09d5
0604141fc7fc1e09
cdea21fe13e0ac14
23450e23e80e05f1
b1d7d6df00d3e714
0cf92520f206210d
eb142508fb060be7
3128f75b050427bf
09111ae72ae7d6c5
d707fd13caf53ae9
e7d40314ff08ff05
cc20fb0ad9dfd423
26d11bf9f5eae102
07df1aec012415fb
d6eef9da24ded9f0
16d2b91cf61bde03
02b90cf1faea01d4
0c001319cafd1b07
cbe921f617e4b01d
1ad20534e1020e1e
fef709052008e00d
e2062619e9171cbd
edda16e9160c07d7
170dfb2efde702ea
edecf9fae7de0518
2b0afbe514f25c0a
08c43ad71bfa131d
14393133ccfb491d
ebef0cdbf412c112
3ae401ece6161529
cff4d6dc3fdb05d8
370be115bd1d21ec
09e41ad5e7b8e7fc
ef0bf415f63be615
3bd5fd12fff5e7ee
18d20732e7fc0617
fbfa03fc2804e612
e6fe2915e41d19c2
e8da19ed181708d2
10210910ce04062c
f51405e931f3daed
d9fa0a18e7fc29ef
e709e4de07d6cb1c
f126020bdd2f4204
d3ea1e034208e60f
24fee02df10c06f7
b908bff6f7d1ffdb
443e1a22eb0d04f5
ccfaf228f316ee08
e53604499f25f6fa
09d7f71cf9e402d6
f3e1d221170c24fa
fd0c1ad021e2e514
1513083023c00a0f
0ad23af7d2c40012
10290e15c704052f
f71503eb2af0dff8
da010616e9f22bf0
e80be5e60cd5ce1e
f834f8eecc091320
ccecd12503e9f7f8
f71f060fc11c23d7
dc23efed130b0412
2c340fe8d404f4ce
210b1bc807d5e805
cf391115ecf30403
e024f4edd4f7ed26
2b0ffd1ae3fc1ffe
d7e4f6e4e4b405c9
34f3c11d091802fc
ee1006b421dad2f4
1ced4001e4142e16
2bbefffe181ae2e4
1912e729eb0027f0
edcb28baeddccbf9
f532f3f3d90a171c
cef2d81f04e6fefe
fa24070dbe2525d9
db29f2f31513fd11
e32af4050219fdcc
ecf6c8f226ddd326
07f702eef4fb2ee0
dad739dad7e8f22c
080a061ceee8d8bb
d2fb0ff31603feee
1d19f85f19f3340f
cafbd2082fb4d9d9
d028eb1dee0b2d12
1117ed0217dadbe3
20e6f427c2e6fd3a
e2f2fde60c03d30f
2628201a0e1a2d06
d0fe0cf6e9dc1feb
e0fb1de4d5090f28
e4d30eba14d6ee0f
e02bf6fe0018fdc9
e8fcccee2ae0d629
06fbffebe6fb35e8
ded23ed8d7e2fd29
161cd706e5131ae5
f5f3131a2ed43e12
28020535ec0d07d5
f5fffbedffe70ddb
2bffec39da17f11c
29eee5d91714b305
40fdd0250b071b2c
faeffcff17df0010
353314d708192e25
f7e510121b122428
01f3d728f40f52ed
e9e2d9f717eac720
261b21f522394503
f5f9e9def4e1e024
f0f84357c2f2f500
0dfeefe2f5e6cff1
1524cf07db0e19e9
f2f20f122cd4410f
3000043af30906da
f802fce1f9eb0ad4
d505cf05f11808e5
f6d801e714db03c5
0e3425e802190d03
ff29fef9d114c7f7
2901e027263b4cfd
d7de11d90cf5ea11
240eebfee24746fb
13ff11f512f1f9f2
2e162d180d0a0118
ebea0c0019cd1c0b
e9ed323bf0ea2011
dbdffbd13f46e636
d6180905073906f6
b1f5d6d64117f304
3cfe2f36f11418d9
ed0618f621e0f801
d706d705f2160ce9
f1ddfcec15db04c1
0f3628eb06100a03
fa2a00fdc918bffd
1606faf2fd2838f1
121219f4f8c8f4db
fe20d228b21b112e
fbffd4e70e1acbf6
d3e2282607fff5d7
9428d2d11311dffb
f3031cf8f813310d
fbcc21e80901cf0a
35051a0efe21fa2e
d4f713d3f4ddfd25
0f2d0cf9cc0030f7
dd090aff12f9e548
26452425f6450ae7
fb1022c000080027
231bfff50c11d312
f1eaddf704dde3f4
1707f6f4032e33ee
0d0e1ef2f5c9f4e4
ff21d52db223132a
0601dce61117cb00
f2ecdcfb050d1c0c
1213ffb9eadeda30
f304053d01d9fe01
db0df6270ffd0f2a
38410516e30a19f6
c2f0faf60bf514d4
291aff021c11ef1c
0701f9f710cc1aea
110df11cdf0156ef
e7ecd3c906ccc93d
2cef26030e4a4124
12f00ed71df7271b
30e9ee3af62e3ced
1ae0f70b56d3c701
1c1ff80efb20f906
e2d2dbe90e25e51a
ebe4e0fd0e0d2015
110cfcc1e8e5dc33
f405053d0ad60704
d91302340d00142c
e60a5114f41a2524
cbdd0ddfea16d70d
c5050e2afa2d47d8
c804d22d08e0d0bf
37fcef48e834ff04
f936f2d416d9110f
d7050637eb123be9
dce5e008ff05f637
3a07d31ee42f0bd6
d7d22f11f5e5b7f8
f72f08f7ff091017
e0ec04f4140e011c
4bfb0a2af3f7e7e9
feee070021f0fa17
21f120130124fe0f
f6f213eaf7091600
e005550ef5191e1a
d2d9ffddec11d214
c2081128fc284cdb
cf00d22d08e2cfbc
f214002907f11f01
08daf1d747d1c924
f4ee0a05e85655e0
ccdbf6df1e05de18
ed10fa35f437f909
f8edecf41901e330
17e3fc11df1235dd
d5e327e9ffeb03f4
00ec5113351c280e
111debda0ef9fb0e
4ff028f0200dfb2b
03d6e4cb19edeffb
0d20e507f0fa4d0a
efe5f20ff8191a1a
67fae51309fccc16
e4130503f1cd0c23
f215062c05f318fb
02d9ebdc49d2c91f
f6f40b0aed564ee6
d0ddf4e51a01de18
f93c1a22e3f612e6
c213f7fa09f5db17
19f9f524031d0afa
e8e5cdcd33f5ed04
d730fb0408df27e4
18232f190bbbdded
02f81d30cde93909
ec35e4ebeef5fbeb
0b07f70eff0d100b
fcc50fdeeafcfbfe
3447f2de1a3f38e4
ecf5f2040dc70c57
44150cfd110f060e
d32d37c9240609f8
2eed4c18214106df
e40cdce218f7e7f0
fa3d1e1de1f708dc
c817fafa0bf7da16
19fff924011c09f4
eee5c8d232f4ef02
1fecfc13322517fc
c1f0baec1b100a04
28eaff0c100e1700
f10c0ed3080c1d1a
26ebec2b02ce23d1
eb09080320b4d3f8
0d421b2c0f210a1a
e902d951f0dd0715
0214f626e2ff0ae0
06e714ff330ad83a
01082427fe0d27fb
38e3b8ef1fc8e11c
04fcf439ff011701
bc13edec11c10ccf
211e23e90d3a4201
dae429c5f8e5f515
1ce1f90a302616fc
c4f2bdea21130804
29e7f70e0c0b1502
f50b0bd50c15191f
07490bf509111fd7
f71610e13116c0c8
10cae82fff37081a
c6e02cfcf1fef603
23fdf025e0fef1fa
e53aeaded4e3f30f
dfd60d0ef621190a
daeab417bee4c80e
fd0d00f3004c0fed
e519f8de24e3271d
3afcf504f51533f0
1fdbeea9fc0bed17
fc242507dc1307f5
e5bfe5fee110ec11
27da2209ea3afac5
dce5e7e623f5ee00
09460df204131bd1
fb1614dd370cc4ca
08c7f129ff310215
ccdb24f4f403f503
25e5f128e20b0eff
11d9d4e911d8b903
1417131bd24517e8
ffd11fefe90ef20c
e42efa10e70119f1
fe09cf0505b7fc23
1bf20cf7e0fa15fe
bd1dd9ef08c5f2f9
fef51e150b3a110a
d8fdad26fc492337
0f05f910fe1938f0
d7facdc7fdddd90b
2bfae60d18ff180c
e6d9ef2508eef517
1dd2d7272bcff6e5
e12316b8e8b2200e
28e0eb28df040d07
0bdfd4ee12d5ba01
0f131522d74714e9
fbc81de7ea0ff40c
fe000817f141f8fb
c60fdbe8ffd9eb2f
48fcd5ef1801080b
9f1811fadcd60733
0121ed0ae51df113
f4f2aed6ecf0eb02
d5e6161b1b272fe8
ce03f30c23cbff00
34eb1f2c2b4735ec
24eaefbd03f2e5ff
0736d418dcf920c9
cb1af2e510fcdafa
08081406bb0122ce
0112c6e506022906
1d17ffdff30f1bf2
11e9eb02e31de5ea
fef9091af442fafb
cd11d7edfcd5f32a
49fdd7ef17030506
a3210cf7dddb062f
1f172de9bffe0e0b
e1e4f5f50bf8faef
32070e092146d9f7
e6e0d2f2e6ece40f
1d20f301021df11a
fdfcd12009d0d418
2dcbf765102533f1
0d09d4ef1108feeb
02f4f2fef01322dc
0be7ece512fff343
232e064ce6361ff1
0b2d0cf0bf09f520
42e2ea262b0e44dd
f138c54614f0fb0c
01061b0eec1de6e2
d4e804c919f1e7f0
20142ce6be020809
e5def9000e00f8e8
320309012540d7f8
e3e4d6f1e6eee90d
0501100734461bd4
f2ca06ff1cd5fcde
f7f31904f40f08f7
e7da010e05e9e90a
1be833100403e0d4
091cfbebf41cf6ed
44d92ff3eae11c1c
f52ee2e901c4e1f3
18e42bfdd03b1fef
ebea20cff40d9610
3f15cd1b1420c5dd
d5ffe60a09eae82b
fa03fe2c11291110
efe6d7da12d2fc21
281b1af220cbe1b7
f41d06cf0ed0d125
07ff0f033c4116d3
f6ce09ff1bd5ffdb
fff42105f0170c01
e2dff90b05e8ef0a
f507fbfcd716071c
de13ea0927122019
0e0b183df5ef1ff3
031fe7013afd2b1d
20e712101d51eef2
0606e803c3dbecfc
23e50f2f030cd8ec
d5cae6d7edc3daf5
20f2450c01171802
07f006fde5e61545
fdf620f8c31900dd
e3e5ea091002d22a
460f1527fd115c27
eafa06f6d5f50a2a
5a0cdf1900081ae8
172af3ffd4daa615
f70cf2ffd913051e
dd17e61429151c1a
0806103efbf51cf5
0224ea0136f72910
29e2221003091d0c
160eeaf812e5fafb
25033a21ed07f421
dfed09f6df07fa0a
001c572aee182ebd
e3ef0abc080ff1fb
05ed1e2ef00a17d2
c925d409e8e2aeff
14f401e11ffe2ec9
f52b261de7e00227
0b371cf4ff45e10a
f7faed18ebcff60d
18ee1036e8f347d4
fce4e7020fd216dc
490518fc010fe6eb
00202ecc10d0183e
2ae02206ff101c13
1709ecfb12e2fdf8
27ff3f1cf00bf425
e3f60ceddd0b000c
2e07171bec430006
c9dde0fd17060509
2e1821100d0434d5
fea41508dde7fdf4
24250516fced1495
f23f22e8fbce0fe8
13e7201cf518060e
0afbd7100bdfd8fa
05d45416f1190add
da1b0907e3e4eb23
fac80f08f7f20ffe
d033c3d8e1d9051f
01fbd516f6f9f5de
cc0b26fe15dad6ef
e30b2de70e3327be
05e3c1e9e00e03eb
3110171ae44df20a
cddedf001c03010c
2e1c1f0c0f0734d0
07a60e03dae0f5f8
03b53b25eb0effd7
e7e503d740ecfe1e
08021e092641ffca
bc0508d2fe04e6f9
18fb31f9fa07f005
cf0abb1ce419dd43
34f8d81ee2270ee6
01ead6db0ddc280f
00ed33070c16ddfa
e9ca142f0fdee6f5
fb042c00f8f02702
e207de17dafde3dd
14e3ff261ddf05ca
01f037f7f2dcee2d
01e7fd0d310e26fc
e20bf7ecf490d313
02b24027e816f8d3
e3e506d340e5f817
03072002293cfac5
bc06f9d50408e3fb
271102fee2fc0d05
ecfbe011d2f73f1f
060339f9f119e601
f5f0e3f102b4d80f
2f1cf8fb19f3d1fc
ec03f2ede7c1e70d
05dff403e2fd2f0b
00ddcf03f6d1d729
e6f00d0327fe2bde
010fe50fd5fee221
2e1b2c2bf42a2f23
c7e1e10b03180c3a
0de50010ee1709f4
de5df49408dff72b
ebb8fb07353bf9fe
bdecf9ef1a0bf32b
250ffe01e002160b
ebfbe815d8fe421d
020739f4f919dbfd
fbf4eaf4fab3d90f
17eff90a171fd9e3
28eee8e8e7080d15
090b280f09eb1dcd
2500f806e2d4d822
2004210b1f18f10f
ef03e928ede3de2a
000906f4e3ffc81b
c4fae8c639fe0930
15c00503240eff0e
d10fd9130ce0f8d4
26e731032707e8e3
f71bf5d710e5effe
f8c71c1aed0726dc
c9e1d3d1c7acd734
471a10def13001c7
e61839e90f09a109
12f3ff160f1ed6e9
28f3ebede8050811
0a092b0905f01dcf
2700f8ffded4d925
24f121fd48192817
e6fbccff06fb2a21
10e000f21b1b2eed
2f25f1dbfc05e616
f2f204251d001c26
e2f5feddf9d21a0c
24f0c8293fe72d01
f9ecd517f51aec28
16005324f832ece2
d4f203fb1db90319
ef024204f5562c11
c41d0713f700fb27
ef05ee04f413c4b9
e910e5fce3d7ea28
22ed0f0bda0223f4
c401c21e06031626
1dee2404431b2a14
e4fecc0006fa3020
1cdc05f1181431e5
2e25ede3fe04e118
130d011bc934e120
b544e917e70e08fe
eef60703de0b1e1c
26e7f7f0f3b8e627
43e4ec00101b0bd7
d50ef7efb6fe1a1e
172836e21702de0f
fb1204f5ecc50211
22f6d111ffe83ed3
ed1beb2df4f0df25
f6112611fffa3fe7
e51ad303e2ff0a07
f8223e110bf8f9cf
e429edc4ebd70318
fbfd4dfd0537d4b8
df0edbde0ff8d010
160afb1cc536e721
bd4deb19e40e09fe
f4f0fbfbd60e1b11
20e4fcebf0baf02b
3709d2271432f9e6
ffeff603ffe3e606
43d14216e01cfcd7
3808cae3d9cdfa42
20ce172a1af3e2d6
db2a160ae50ed11e
020e3007101d12d4
e521d914fce6240d
25e01de3052727e1
0013f204d2dab004
f5ccfe2fc92dc620
eff7c8d6f7d700f4
1325fdedfb131c19
ed0acc27ff21f742
1601e7f41902fd0d
e5cde4ece415f61f
3807d52d172af5d7
01f1fc03fde3df07
3eca3f16e116f5d2
3c0ac3e6cfcb0242
15c4053d1130ecd7
cee9cdd623f4f323
23d7100f15e0e9e5
093bd9f3d7fc133c
0c0627fdbd1d2f09
ce01ee34bacc08f1
f804eaf91202fa14
e307fec4bcae13ef
0c0730160c1bf5e4
f105f11cf9bae41c
3623050cf2ea2bd3
161e051222c709e6
28e125e208ef010a
f900e0edf6e4f41c
02061bd0eede11c6
e50cf6e7d119e33d
15b906451733ecd9
c9ebcdde27e9f51d
1cd910141ce5ebe8
173adaf9d9fe143c
1ed21023031a21d7
e83dd9c5f1de050f
1e0e3506e202e1e5
ee20e3efbc11f436
16fe4a0c1f1b3218
0006c10b0e042e08
42f20c0ff911fc0e
0329e419c804282f
0f3fc8fe19f6e7f2
13d60332cccef33f
1bd1fc10d9fa28d9
f00e1c02f0be0314
feee233015293f07
e30ec3d62ce4011f
1fdc13d9201301ee
e1ea0935f7fd0203
1bd6132303291ad2
f139dccbf5de080a
1c0b3406e80ae8ed
ed20e5f6b60dfb3b
1800f8e6bf2d1bd4
ecf107fee1daf601
25fee31bf50e0bfb
0d4bf5ddc514f8c4
27f7f3d8e720090d
09dcc71fe6c31e33
22ee51e127fe3dd8
e023e8ee0bf0101a
13df0d210a2a0bf9
0cfee7f1e2090913
e2d1120634fa01cb
c82eb1cbece3e12a
160427ec0fe4e2f8
f02dec0cc8d8fd0c
f0110dfbe2120ebf
d7daf506000e2d0a
1900fee2c83320d1
efef0ef8e1daf1fd
24f8ea22f51109fc
104cf2dbc714f8c4
0f0e0510040115de
e44d31f8fb9edd0f
14e435023f11f9fb
ee1600090e00ef24
1a0c15ed11fe0ff9
de25ec1deae8263e
57ef2cce1f082506
d534d50ce5d425fc
e208ecf5f921f7fa
0b0abdf8f3f8ea2a
0d21d31a24fad9e7
07ec15cdf5390af0
ebea1ffa1a1deef6
f721fedd02e40236
3801460c013f01e5
191098fa1321e426
150e0412060014de
e94e34fcfca1d70f
16eb38043c0803f5
f21d08070306e921
3d0ddb2d5713f1de
2110fdf9d8f7f508
2cd236e9f4f9e6e5
d10fcb1fe404e912
29de1febf923f627
ee06dff41d1b12cc
f20c35e0351548e1
0529e5fdf4fd2a36
e1f014122310d5eb
cf26fe230f1de412
17061dec1e4cf1ed
ea0cc5003c0b052e
f3f21a520b3406c2
e701fdcd02da153a
0de401cd302424fa
12f0070becf9e119
3307d92f580fefd4
220ef8f5d6f3f0fe
2fcb36e6f1fce5e6
cc07cc25e204eb17
183b07f4fa0fdb11
d903d9e9dfc6f62a
14fb2bfa184608e6
1e3b0dfb1613151f
0c0e41e81f2faeff
080d17fc0db8e927
2be0e8ede5122c10
fa071900cc0ceef5
ffd84af808e31aee
e71dfee1f203202d
0dcb540e2c2aeac7
e236eef2ef29f8f1
d6f31419071a22ef
ff0b0704fa182232
290714cc29ff22ef
c30ec70cedf0f03f
1d3d08f3f30bd910
d7fcdeecdfc4fd27
12f729f61e4207ea
26340eff150b0d1c
0e1142fecd2fe9f0
311fffffe9f81234
f5de0b2c063b320b
0020e0ecebe400f1
10c2130809ea1ac5
1fc90044051ddb0f
16db0afe2c2a00e6
f828c2f1f70710fd
16c81dfffa0f13e4
120b02fcc4bbe50f
4adafbf11cf5d6db
0ae50805e3df1b2e
3ceff0b72801f3d1
e3f4ecdc09030621
0ddd2b1939eed421
caf2c815fdfc1c0b
060a3ef0cb28effd
2b1a0400eff41432
f0dd0e330e393409
fb27e2eae7e5fcf2
20173c010f2208f6
02fbdc03f11c073a
fef222fb0a231ee2
0802e411bfed1319
22de170b2b48e1c5
1a1a1f23ff36e5e7
1ff20a13eb00f714
c6efef37f7d73c18
e7c51cee0d2ff9ed
dd1e1302dea60319
2adf2b0e3e1003f5
c3e5d00f1add0c0b
f3defd0500080aa8
1022ec11f70f16fb
f4e62334fed7230d
03200ff5e52ee933
181a3efe151b01f3
fcf2d705f01a073c
ffef28fd072213e8
0803e60ec2f01816
eecf30e10305e5ea
efdfcc0ee9ea13f8
e80902f305243af8
fbddf2f412f9d125
ced01e1e3fe61002
a243f426c721fb17
ff0705f0ecf8eced
c3080addf0f01921
f7fd0cfd21f90de3
e10a1014f2e90c17
ece029e0183fb206
b42ccd24e8efef13
1f9d03270f0c10f3
190cbc1cfcf50512
21eb1d000d10f4b4
10e4fbcfe1e01d1c
e9d433df0602e3ea
eed5d50eedea0ff4
e80dfef60a2a3bf4
fbdbf4f11200d627
09ff1e0b160eeef7
df1316e705071710
2efb3a152513d304
15f0d020fc22ed1c
23103bd90e1302db
cd0612fadeffef0e
01dae4fa47f8e3e7
c900da04f1c91f07
02f824f6103adbdb
de10fde903f81a0b
28cc370941ef1292
ec2def120de4d512
dae6f3c2e4fe0f04
0026d3c5f0e50d2d
c1fc34cf04f827f1
1d3e2809ccf403f3
02fa1f0d110cecf5
dd0d11e801061a0d
2df840132913d508
12f3d1250229f319
05cd1d0ff528131b
cde9020717051e4e
ffdbbd2709ec02f5
1b31f4d4ac0cfef1
28d4070ae809d4ce
f1ffd816d8e1e112
20242036fa12d7e8
fd16f01004d7f01b
11d21fd239fef405
f41fe809e22c1837
26d301e70512f9ea
1bf4c921081ffb35
f20c30f23b35fe04
e2d8d035e9d4e51e
03d031ec1c2f02ea
1933fc27d7022802
05d51d13f0261719
c7e5000315021d52
fae2c22502e8fef9
2339f4cfb30bfcec
0cd15408fa1618c4
f814cee8edf7f222
0b071c1a0e2afeef
f448de0fbe190622
f5ed03fd452ce3fc
dc05e53dcbf4f4fe
f718f4033714e4d0
d83b09151ffe03fc
ffc609ee3640ce03
fc0a001fdcd01721
11d824fd11c125d9
f732a8fdfa3045f2
0bfa34dddd28edd9
e7fd16d9e313ee1e
e7fee903f424f6fd
01db292c0f22f3f2
05e2550bf71314c4
fa14cfe6ee00f324
06fe201f112df9ec
f746da18b7200a20
270f10f2182ddffd
e608ea0604f02b24
f0ea2ce259c5e1cb
c1f90afbef01340b
02caf4dd33f82ae1
fa0ae218fd091fed
f9f6141e2f1625dd
db1edc05e2c9091a
f70a0ee00314fb09
1205f327fd07d1ed
dcc739971109dd09
fb2af9edfa29fa25
0dc21531f62f20d7
0419f6cddebd0512
08f416e6230edbb5
fc12f0e808390df6
240c16f31d35db01
e408e80509f12b24
efef30e251bad6ca
c3f30afcf4003011
0c130f25f40905d0
052ca5e9eaf302cd
f20400d6fcf7f3a4
f523b908d0190c17
e8bce0111ff3d5fa
e63d0708e709fd02
1cd42d01fb2321c0
d5ded211ed010ce6
d7eee3f22828010f
0532e647e3cb11ec
00f710ed1e16e9f1
edce1710f7fbf818
31fc17cee30de0d2
f53723ffe10f283e
ed022c1c44f306e8
f310dd05ebf8fe0a
10160921ef0602cd
0b2da2e6e7f601d1
fd0902d9faf6f0a5
f41abd13d2180b15
00a61e161e3ef2d5
cbfff004f6fd1e3f
c8b816d8e21503f6
17240e52f02ffb0f
2113d6101a1a011c
fe2ff631ee1b1f0d
eafd180705251ffb
0912d3f6d50f09f7
18e4431b1cfda8cb
f5e1ee0feb0a07e7
17e3e50a1b16fc28
db11dc1feddb1e0e
051760f70feadacc
e9192828dc16fc03
d1ef1ff625f415d7
ee2ff7f8eae5ef3a
f9ab2615213cf0d7
d002eefef6fc1f40
c6bf11d5e10e07f6
1323104def2dff12
15e8f8fcec3518e1
fb400420e41ef21c
0afe2af52201f7cf
1226f30ee811044f
20e4150e5b191905
dfefcdcc3a23faf8
0fe015ee0ea4ba15
0212e12ed8f24318
23c920f61c19efef
012edf07d9e8f6f8
dc0635ee3d07f1e5
fc0a0912fef1e831
1af322ed0bffbce6
1e062323dbb0ddf5
090319f1260dd7dd
1f0c150a0e2c1fe8
1beaf4fbe92d11da
fc47071ce91bed1f
04fc28eb1e0dfad5
181ef40be60f0649
0abbf6d80534fd19
280d1635080a4e03
1d071430fdf10bb4
ff3cf1fd0eff2a3b
f3cc0cedf8fefdda
0613dd11cef303ec
18191a00121d19cb
1613d5f2ba020cf4
11b41fd4360ebac5
d30c0e01c7e6093a
e2ea14f91fb802ee
f7f9ea3fff0217ec
17eb15d61bf61814
d000dad0dbf209ed
d0e014fce40b0e07
1ae7f921d8001012
13baf5d50337091c
25041c3205134e03
23051838f9f002b4
ff3ae7f80bfb2a40
09e3eec2161b06f1
1624c035b21427e8
24dc0ef01afdf9f5
dc0e18ff1d09e503
0ab4f11f1f000007
ee17ef110621331d
29131fc62210d5dd
0cec0445ebebf447
0f050be4fffafede
2d4ce412ffc61e23
d0efddf41cfd0cf0
0bffc8f1dffb0611
dae6122d38f9fce9
f83dce22eb071425
1720fe0c0235eb2a
f216b7d8f2332a12
00e3e9c0191b08ef
1a27c235ac1420e6
2ce007f61bfdfff3
d60a1d01210ae20a
43c10a04201604fc
ef103054ed144818
dfc62b0d0fecdfed
0403c51cf01ce8f2
d80f2cf6080cf8e9
df17f6f7fbeaf810
110bfa1119e60e20
fbd61823ec25f132
1bd40ded2823e903
2f1e07dd0d050c02
e5eafbe00bfefb00
0afdf327dc03f433
e7fc23ef3109f5c7
0131e7001a011afb
14a0411752fccacb
0201ff37e0bc2bed
43c30a031a1a08f9
f0133154f90f480c
e2ce2c0e09e5ddee
0a02c01cf61beff1
fabfeceddddae106
07ece9f821f5e9e8
c8ce22f02600fdef
f928d50ddd093f11
fbd15b06f5220ef7
db17daf2ef1c11d7
082156e52706fafc
eb072f12e3eef33c
0502fad758f3cfe7
fa2f0e230f0b22f8
e60a13f10acf06f0
1f26f016c6023217
11ff03202e0b02e5
eaf4010b2be14e4b
e5d301e2551f17ec
fc360719e3010307
fbc2e8e8d0dfe109
03eee8f81bf5ebf4
cccb23ec2dfff6f1
f62be309df08430f
faf8280c0a121a09
feff19cff322e5fa
bfdef5c71bfbeee8
eb2502e0c0072212
1cd91eed0cfefe02
d20ad337fc1d11ed
f9dff7da3b1feaac
f0f7e40605f92b02
d685fbe8ed09df1b
d614fdfed7f6f70b
1be132e02619f0c7
3c2af450b4e927ff
04f42dea130fe109
20f31409e80f322e
00fa0c16e8d9f9e5
02dde9190b0c0105
f9f22507090b1a0e
05fb13c8f722e5f9
bee0eec61bfaefee
ea1efde3c611220e
34fb220528efc823
f80ed12ccf001c05
fdeb04ebf41908e4
e8efef51fdf905f7
fbdd092ded25d1e5
0405f80beaf0ec0b
00eb18ea0fdff7e2
1a7fe242e30f0c08
f0f1f1321216f1d6
eff60e1621fb0c0e
ced9fcf432f1141b
4c091a210f1b11ec
f40e21ce2bddced2
eb03e615d7223812
3800eaff4d0edde9
294cd8f0ee18fa20
2efb250423f3d21e
fb0ed52bd0ff1409
fced02edf01a06e2
e4f3f154f2f805f5
dcfd21f7100cd4c3
c829f91ec30735f8
ddfcede0250fe0ea
d71a0c0e1f102013
eae7e72400ebe9ec
d236024ec719fbdc
090e1cfa200320fe
251c0624d0e2f3fc
ddc1fac40811cdff
e12cfa1a11420223
c5def1fc0708ccde
f4dae932d5d6f548
0cbd4cf41f00e4f3
3500f8daeb3119f0
fd0b4df80df3fd12
f5f7efecf1fcfb01
e2fc1af40d0bd5b9
ca2bfa1cc00736f9
defbe5e1210cddea
d714100f2615200d
19f8faf04d25e420
2c19f211f0fff531
e3f62dd004e6eacf
32cdba2ae4f71605
1c082ff8fce8d00a
fc2f0827ccf61aec
e4d1edbdfb02ec02
08e9cad51233f60d
09e2c71f1d28fcd3
133a0120e13e0924
1700e500e601d90a
f82a1c1a051a0411
ead0efc81907c21c
ff01ea0acbfc0e20
fca946ea1ce8e2ff
e8fff1edd6e9e31a
17f7fef14f27e322
2b1af613ef03fe2e
dffb2ece00e7ebd0
36c8bc2adffa1708
24e904e325f613eb
f337e606e90efb0e
dbf1f5161ac7e109
2f100216cbf42e1a
eef42e0028df1c1b
ff22cbe1cce8fef1
d80811e507facece
04f4feda04fa3c06
f7bd06b9062eebfa
0109ef14dfff473e
41e814dae0000feb
d220101ee92c1b10
daf11feb1b33000d
34290cee090809e0
fce826a437e1f20f
04df342e071e3235
22ed00e523f513ee
f038ec06eb0b0810
dbf1f2151ac6e30a
2b140114c6f12f15
3cf5d509fe0ff9e4
ec30fb0b24231836
cc185de72619b8f4
2e00fa05f42b11f9
1ae814ea17f4f7c8
320bd90e01e8e4f9
dacd14be23dfdcfa
1106dd09c40241fa
0ef308191c050a07
e817e330c51d1700
1fc71aff04ef07b9
fe0405f3e50a07ca
0cfbfee6f209f203
1b052646092448dc
e1d4c2dc44181cf5
2720040fe5021417
42edd901fd0bf7e4
ec30000928251335
ca185ae6221db1f8
3000f4fff42c0cf4
e2e8f8220816dbf3
4809fe1d19f22f2b
20d919def806eae9
c500ea34db12ef1f
efdd08db0dbe0cda
d414fb3729f80308
ecebeefe52fefb00
d940d2ff2b04250b
fdd528df4ae1d912
35ed0422d4f827ee
c4df1ef0ecfc081d
d520f90ecdf02e0d
ce0400c833e5d8d9
1bf5fc0dca02011c
e0f9f6edf4c2d60f
07060fddd4eefbc7
e7ebf0250c0ad3f9
420cfd1b16e83333
1dd515e1fe0beee3
cd02ed31da09e81e
edf009d107d5ddf1
0900f401f4cf0e04
18fcebf10be5cdfc
3042fd201a0829ed
ffc041ca0bf4f81c
09f80af0f4fbef2e
bedb271629fe01e7
df02b90ad4e93527
ecd2dbbe2dd523e7
05390ce6c8f50611
2deacfc8411fee25
1502c30bea071c23
d3e01503f309ce2a
1cfade19f019faf0
1009cad908ddd3ef
02f01c28063b1602
eef207d000d9e0ee
09fbf203efc70f03
20fce5f20ae7ce0b
3345fc1a1b0d25e9
fbe70ef5f00de103
4f19f5ede0fc15e8
eee513fdedcbd0fd
fa0fedfeca1c0010
f0e518fdce36f2f3
07f71613d8c4294f
f307fde804ee0ff7
ea3ffd07060018fc
1a0701b839d31003
3417f45fcd3721d7
15f202bb23dee8f9
dc3e250bf7da11e3
fd0b03d5f5d3ebf1
2a28e9ecf3fe3003
e202380b5df515cb
05081c1d0a102800
f8e911f6f303e30a
5016f4e9ddfc0fe4
f2e70d02ebccd309
fa10ef01cc22ff15
d4070af0f512ecfb
0c17fa12e0021b40
121106e512ecbfff
274b15cbf4f7130a
1fd300232712e400
f405051be34a2636
f71b16bd210cf820
0d46fb3e02091f06
fef1cfe4f9eee609
0a161ce4e9202deb
d9c4f1aa0bd91f02
f703f60ee94eece7
0af73403fe07d5fe
24cec32ded190f04
05d9fce05241e2fb
29f402121714f30e
d40309f3f50deefc
111afd0cdb002339
0c0e0ae10ff2c0fe
244a16cdf3f81b0f
2937f7d81710fbfc
cb37f949c6f81200
21ef000108ed08f1
0322f0f2db2014fd
15e90eecfffedfe7
2732161f2e0cfeb9
f30534f73ec7c4ff
3312fdf6eb162ad6
e4fcb7bb1ec4f2de
1311fb2af638224b
eeff22d2f70fd923
2c21e107f4ed2b2d
fbfc190df80815fa
130a2709e01c1724
ddf7f2f92414e90f
5735ed2208f2f9f6
3036fbd81b08fbfe
cf36fc4cc2f81400
26f8fafd07ec02fa
0122f1eed7230ffa
bc25261632e9ec0d
0a050c1417172738
d8faf7292cdfb407
28fef03706fff812
05dc01f0f2cd14e2
0609e807e3f8e7f4
fce9f90501eb220d
f71cf509b80f071c
0fe2ebc5040abed0
d6f0ec3afff24c09
c40706e32206da3a
e6401a22d8e1eff8
e6d909eff7db0c20
1deb050bfb2733d3
dc00f3c71df6d402
db5c031df91d1e15
be25281537e5f407
08050f13171f2a32
dcfbfa2e29debc0b
24ffe93608fcf919
d8063eef1405f6f5
ac03f4efd9122326
f4eb22ee36f3d225
ee1c23f7be5235e4
eae6fa0d1defc8f0
1afb131b341c1cbc
f5e029ce270005d3
e30d1832e7fbfe04
ce0537c5fcf2f2d6
31f60cff0518fd12
def6e51f000dd107
f63611322319081c
eaf2f8f9111102ef
390af8f2f5ed0c03
0b0dd9dd0bdb003f
384c1546e51214ff
dd093fee1809f401
af07faf6d9142723
f3ee26ec34f0d020
f3241efeca5030e0
dce404e331e518db
281a0307e50f3900
12db1f03eafec81c
15210858e81b22e3
1b18d2e90e110af4
00eb1e0ef60708ef
e2e219091bf81cfd
0e24e3383bffffe6
f4be1ff22407efe6
f73ff8fff1d41dec
e6e605eeeab0f11b
09e62527d2fb3a07
b308f703f3e215c9
e4e4d518f2301214
15e9d4e139bcdf12
35e808fbdc09511a
d8e40ae434e41ad4
2518020aec1139fd
0dd82604e6ffcd1d
1d23095be61a1cd9
f5fb0aeffdd3ce02
0619d442e21c0b3a
06e7fced12f6fcc3
0df121f512d92030
b1f2eaf2ebcdf20d
2547f91200fb482c
e9f5e6f01f12f40d
e70008f9bf3d1ab9
fb1a19e10cee2021
15f1ff3de9f9ecd2
02cc1714f9e7eee7
2def051df8f34bc1
dac204f428f2120e
ffcff6f8134530dc
11dde8ec21e801d7
1a26144feaf028ed
f80011f5fcd5d602
0f1bda43dc260a35
06e300e613f5f9c1
0bf21ced0fd52033
a3db0ef5e8f4c43d
17100efcf3041ae9
efd0fcffdd3ae1fb
31102440d9230a44
d9bcfbdf07d305ef
11f81909e9161004
cafdfdcc2ac5d319
e002ff09f215320e
d6f2fd0a2fefefe6
fcff16fce3eb17ca
27ff11d9cdbffef9
f61ee41f1ff6fe04
f63b1be74401e71f
feffef2fdc1f04cf
c8d9e9f729d3d9e5
e616110c10fbf312
9cd917f1eaf4bc30
1a100f00f5f917e4
ecd6fcfade41e401
2f071f36da210b42
0b09e9c90dfdfa19
e916e929f30d17fe
ebe202e5ec30ff2a
173c2e0b0a1c12f3
fcebede013fabf24
1b021119ff100b10
f60e1ff123ededed
0b12ed4a00171bf6
03d3ddffebc1e950
21f616cbf61df53b
ece5ee0234b300ff
2dd81623e61a26f7
e7fff5120702fafa
0c23fdf222017114
fbf5fbcf41d41ee2
40f9a64bd7f31e09
0a09e5cb0bf80119
eb1aef23f00f1004
e7e2fee5ec2dff35
1e422502101811ee
0af32afae5ee1b1c
2615f50206330ff5
15e805b21002032a
10241239fc332322
e7d7ffd3d7ffffde
f80b3e0a012a0be5
1a2d2306090ef4d8
49fe00f1c41644f2
eb0fd6ff0602de2b
35f6ff1be41c00d4
d9fd25ffe7e7c3f8
fa12fc15ebe10134
b60cf8f246e8b40a
1021260bfe581012
1def0ec231edf909
11202621f4d813d6
07ec26ffd9f71f1a
2511f0fc0a2f0bf5
11e609b50c02fd21
16221437f7392123
eae414f42af9024f
06063513f90c2009
15f5b4cb16caad14
e93bef3eeb15331a
bcc11f0623fde01a
2e250614cfe932df
011b101ffcdb02f5
140def01153ce6f6
e5f2bae9dffaf1d9
39e8d5f7c10c0718
dce5f7e5c903eaf9
10eb252df6281403
0600ed0016f9f407
240ee644e70b1ff1
1e08e404f6f3150e
3af6dc1e0a2a0ff9
e4e40df722f7044c
04083214fb0b210b
0feeb1cb15c0b119
de3eee48ed192d1b
c2fcebfe16d0e121
f31c0b27f4e64016
022709d10e0cf90e
230cd407fc082c05
152808c558db221a
f1120a0ee220fdda
0715efe70ae5f4f8
3a25f50807e7f831
11bee2cce508c01a
2c31f9edf51a05f5
ec1fd8e10ecdf81c
0d1be905ef14f81a
00ec37fbf8f9ee09
2ef3681c30201bba
f5f7d70b1ee9e5fa
4e12ff0c0945411c
c2fbeffc14cee12b
fa22152fede84613
022309d10d0ffc0d
2408d51100082807
e83036b8fc01f305
0bf7e03de238f420
df03ff0a01dce800
233d21f72a0223e0
dee108dc1cd30a02
f823f92cdefaf704
edf5ce062f01e13f
f4fd2317110c34ed
d7d003ef17f8e632
1d032e27e9084dfd
e7f9260347a1e800
47f04137122e0fd3
fbeaffe90129eaf2
fd121cf7291af308
e31607fbd8d2f90d
f80512e6def92135
e83332adf300f711
0af2e73de93ef71c
dd0d0701fcdde103
1f3423f221081fdd
f7fcf7cd01e8de0c
fc1d0927effbeb32
f2edfeb23f11de1c
e0f21334f2e22c07
b9f2e101fee8eb33
14dc25180e3a12f8
f1c609dad0e1fc23
26f80ccd0c0e1e15
f9cfdcca15d1c603
2918072d143028da
ea3a11e223c81ede
471bf7fcf503112f
0daf002017d9cf0a
2ae825e70ff1e3e3
03240af7f8e2e42a
04f0e4f7c10419e2
0000f8cc03e7dc0d
fd1a0c26eaf6ed29
e0e9fcb43f0ede1e
e2f51829f0e72a03
07fedfe50ddaf31e
eae9bb172203f9f4
fae5f9bcf0e1fa1e
1be428e1e334e00d
ff0edaf424e7bb02
130834e115f939e5
34e1e2f1f1cfdef9
37e5cd16e2191209
c8da24f5090df8ee
2217052ce5503d0a
e8f713e71108d2f7
47262f430318f9e7
dbdafef920160afb
e7f30de2f421f3c3
f5eac7e504fbfbf7
5ad5162313fc1be6
0700dfe313d9f81d
e8ebc11d1f08f6f8
f7e8f9bcf1e8f921
1ae826d7e938de0a
c8fcf2feeaf1b93f
f1250d16c723f0c6
2ed43debf50a0e42
ff13f62218102827
db1506c2fed60c11
e5041c08153e18fb
0402e9dfe4e708f9
19091b27f5fc17e8
c61705f80ec9f9f6
2d1c30f8f8012cde
d5330a3ef3d9ca19
19271933d4fa2ef7
b407d1f51419fff5
0107cc212608031e
fa10daf124bde3f9
35fa2b0ada081513
bf00ecf4e3f2c640
ec26121dc825eeca
24d337e7fb071c3b
fe17fa201f0d212a
bcfbeef340dfd3ea
1bf90bfec7131e04
edf5e5fb23ea1407
19ea1627081c311f
f90140d2d3f2e722
272862090f4221fb
fbd714f5f41c2b31
f11010080528dcf3
d555d2e2fae2df01
041e280b0fe121e4
19df29fe0fe7f72e
fa1014f4f3e82e0b
edfbdcf2fde00d29
36f2d7f629192af0
f0e4f3b9f1dde113
1aec1b15c72b1826
befff2ef42ddd1eb
18fa06fec1161d02
eff5ebff2ae71113
19ec18280c1b301b
e0eedcdce809fb03
285c0728cd00e322
d91903f6fce61a3f
3315ea0af3011306
f62abea8c9f1fc2e
fcd63b09fb0818d8
0d41ed12fa15e724
0e12f620e31512d0
fdf3fed5fcdccde0
1bfffbe3e2342e18
eb0204f4f4f5d8f8
03322c01ea3310da
cadcf9daf402f2f6
1be6e40d1c0308d3
10daf92a0ea7d1ef
2be01ffdea2601da
def1dcdde90bfafe
275e0626ce0ae618
d11bfbf9fcec1f3b
3912eb09f302120a
94fb13e9109bd5f3
1fee2b27f20c0fe5
062df7e9ece30cca
cb281e21092e04df
32de17e8dae0ca1c
0cc64c2dc41916ec
dd06e710fc000816
fd28f005e103f5ec
d6dbfcf9f0030924
14f713d7041600e5
c7efdcbb2bf7e8f6
0bea2c220b0707d7
fc1019fa0ee0ed2e
4bf812071e0b13e0
ece518e5f9f8c80f
280325dd00020f22
92f714e61199d3ee
15eb2425f60b11e8
0828f7eae9e30bcf
ca201824072d07e4
f2f6fafaf70b3a0b
0205ce0b12f820d1
0ff6effeedb1c1d3
240f26ef130421d7
b3ee0ae711bd25f9
18ec2312f83bfbf4
ed17d3d915cce5f0
2718f0f7bc0e14f8
ecf20c14dbdff3df
15ee412dffe71a05
f008fae2eaefef52
18e14b45ef0116cf
fb250ec9dfe4f931
ef2038f40506e7db
dbf0fb120712b8fa
27fefe0ce41e1407
f0f7fa01f913390e
0104d00b0ff619c8
0bfce7ffe8aac1d3
2d0f23ef0df925d5
ceea22e305dbf935
1bd40d1507351a24
f10c19e8fde7cf25
f61b16e6ff06f8e3
1405bfeb1d10d204
e6f909ece63d240f
fcdee1ba08d20448
3d1a1813110849b9
a727ec1d06f5ffc5
221b20f7fa4efeff
b80ad806002b130b
3718c72e1e24e8f0
0504e8eef1120222
06ed06271a183409
fb21dee5fcfb0617
fd0d0e030c1508e3
cfea22d904ddf833
1cd40b0809351b1d
f00519eafeedd124
f00f16e3fe03efdc
c3e407d450e2f8fd
11ddf3f40ae52401
23fac907f7d4deee
2ff058230821f6f1
d0f30be4e4020917
24ff2e25011903e9
cb0912fce817f029
5df526ffc3610af2
f2fffdfee2dd3025
e0112af21f231503
d10f110cffe4090c
05d2ec08181e14d9
0be2f2e504ebe802
070136421e0a3501
04f9dfd70327f11a
f8f9e0f7d7334bd3
c4de09d258e0fcfe
0dd400f20ce22304
2805cb0bf3d5ddeb
2bea531e101ff7f6
0f080211ebd7ce2f
48e00911f143f2e1
d616fadf26d9fb1e
0f05fc24e0062b03
f3d0faf6d1f9ca16
2dffe03b1043fafb
edeccad935f9fe24
fee328ee1cf8e41e
ad0ae5e304f1c702
1fe3f703360c0fe3
daf6d41e0b13ef08
dbd2f219b4010ae8
00e0b9fee7210b27
db101ae5202ce9ce
fc0c01e4e8f4e0e2
3d0924071f4815f1
16080812e9dbc831
4de00f15ed42f5e0
d917f3dc1ed20617
1109fa29e4092504
f910fedcdbe6052b
2513ef2bedfc0115
e10894df069aac2f
21f908e11bf811e0
e6dbf0e6f9d9f7fa
0ce8e5240f0bf401
e5dcd828b7120ef5
1b064ad810341bf2
fe0dd4d3fc05dd10
1b19f5270f15fa0b
f9f3e8eb0af8e519
081ce401b0111fe2
d818c7f507f8fd30
05020a0d0727fc00
18630d2110d60a16
3edbf604fc03fdd3
fb12fbddcfe9092c
2510ef25edf9fe12
e60595e40295b22c
26fb02e91ef214df
e30ffdfd050e0e00
55102a282320e3a7
ceeb23d00cee02f0
1bfe1636fce318e9
fff9d7021015e820
18fb41efd513120a
0116ff01ead9e218
ec12021107f8d302
2549f91ed2e10104
07353823013f1af0
dd1fe4b900f8e010
37100bf84426f6db
ef35e411eae1e60b
e52cfaf9f62724fb
08f4f20deceed332
46b80600dd320bed
e41100fc08091500
53172c26261de1a2
cbeb24d30bf201ec
19f71939fae014ec
170c3ddfe8fbf812
1ffd24dc0efe1407
bff20604efdd091a
0c390bea1b2615ef
0b0be7dcdaf4d905
23091837101b2cef
2df2ea00f9161109
1fc92fec29f82fd4
ee30e8004cd0f540
f5154323f12f08fd
d7f91b02f1faf4b7
34072016d304fac6
d101da150ad2090e
0fd83135e127f6d4
c507e80de2d414f1
f7d1fd26180004b1
1a0f3be7eafcfd11
1cf824dc14021c01
bff10705ede20614
0e4109e91f2517f4
d5e802e1dc001d1c
16e6fefde2f7efc8
da0106f208cf0821
19eff3f2f60d01c5
d845ce0416e90918
feece7e31d0712f4
a6dac4d1c7dcfd09
f8f4332f442805f9
2154d10d12c8dc10
fde81d07eae9f0b4
11dbe802f1bee3e7
1a0a1b27e31bedfa
ea1bf91310c3c7f8
4504f01a461714da
04f1c8122816fa01
1b04071f17df2115
d8ecfde9df031d17
16e7f906e6fbeccc
d8fd06f5fcd0071a
17e9f5f1fa1001ca
0eecd7100a11f4fe
0a0a4a251b121af3
fd0a0bdc25e9f222
07d11fdc2037e613
cf370cd6e8c5f00d
2a2a122919d0fbda
010fe01338e9001c
2bf929f81e47fbe1
ddcf02e122dafd44
3bed3f1af41a25c8
d7fee31afb19ee1f
fae208e92f1f1cd0
eb10f013e4fbefcf
fcff040a1325cff7
f82a09c9c4fff4bc
faeff0e5140b0bc7
04e6d2060b10f503
070c482419171bf3
fe0801d721e8f328
03d627db232ee416
0d21f5d5e7ef0920
2aec29ed0512fde5
eff3f30fd4f2db16
551d38e2e3491cfe
fc0d0eaf0511ff1e
f7150fed3e23201c
dbe7fae352e6052f
27daef0ada25dfe2
b921ece31216e00b
28c93b00100b1aed
f1f6d45a06fb010e
f30dfa210e32e41a
2212f6ecccebfc29
1b04faf00d430cf0
f131d1f6ce14f11a
fdf72f182d05f3cd
0e1bf0dbebec0819
29ee24ec041000e8
f0f2f410d8fde014
611b37dfe84c21f8
