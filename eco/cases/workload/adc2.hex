f603daac01ecff2f
220a0ff5220bfe18
9f01eefcfbdafaf1
0ed7f73b022afdf0
d826f9d44005cafc
e304dc121107f605
e9ebf3e41a23d9fe
0d1a1548221e06fb
ebcfcd09f9e8ed1f
111a09ea0b4d25d8
f6edec1812aee4fa
d23cf42fcbe82fdd
dae50b00df0bf02e
0ee206fbf51cfff8
0cf8ffd446e6cfd0
15d22301f5240b06
0d3de8cf04e2d60a
1a201b0311fd14d8
efc2fcf5f6d0ee2d
2efd5c3401ed0af5
f6f1e6cffffed90b
01fe13f8f1f545e6
d422131915bed6e0
2e0c00d6fa3124e0
2cccf2d6eacbff0e
3f081a26c70d1f0b
e9d10bf52dfa091a
04ece5170a13e833
c4b7f6c0f705c8ff
15f2dc23ed1cd2fc
07030e0cf1f2f31b
0fd22204f4220f0a
133ae5cf06e3cf0d
1c1b170411f70dd7
e6bd01fff5ceee26
ddf721fadf1f23ff
1c14f71007c40bf8
2def400c14010cde
dfde43cc0edcfffa
2cf1e9e526fd04de
05ecf5010cdb004c
e124f738cd06f611
c7dae7cbffce0d15
200b000cfc1a17f7
2d36f6fdf1e5e217
2504ea01de083cd3
d5f4bfb4bbf80b09
3332321ce5fd47ff
dbf008c704e0d014
11f307fffffc1328
c9f8e50133fee5ea
e3fc23f3d71b1ff9
170dfa0f0ec309fb
2ef43e0413ff09e5
dee339c807db04ff
e207f9010620f3f5
021ee0c81c20ff24
421614f0ece72507
f649f9e30121ef42
1b160f24d252fd0d
170ff30eebeece0a
08060debefe64717
b526f9a115de05f6
102af71afd2a0bbe
dce8d6d7fdc10522
322303280bf82107
e6d5c8f4fed4c222
17f8fa0de94635f6
d31df30902e1f2f7
0f261b1b100fed07
0de43605dfea01ea
e70e0305071cf5f1
0b15e2ca1c21fe24
461318f3eae7290c
f54af6ee0421f141
130d2206e4ee1cbb
f0f2d7fd0fe8e512
edf5ed28ecfe0d02
0ef9dbe83ef32927
1fbded3e352729e8
d3f112ebeaf0f7f2
220142012414212f
c4b710f3e1e3f30f
361ffb142104fbc8
fb1cb4c62af9090b
141600feddf71518
d5d8bef3d9d1d41a
1bfffaead92c26ed
f9fc05f1dde2e5e4
10eed70eea124108
080f0ae539c61416
150a1b0ae6f51cb4
f8f0d8ff0cece116
f0f5ef2bebf70cff
0df9ddec40ef2827
0a2ede37ce03f2e7
b6eed7f0eae5e00e
2ec704fe1efb2a20
e4efe2c1fb15c808
ea370e2c0030280c
fb2b05d8e7f6e0f6
13cee20b180cecf1
f7e4c00efbc3f220
11e4e9f5f14916f8
daebe3d60ffb0533
2bf12e0f1cfb35d6
04d9e4fceffb21fd
0403fce1e1fe070a
dc11d40143caf5f9
112efc3bbdf018f2
f9f80314fac30436
042fdd41ccfff4eb
b4e8d6f3e8dfe30c
30c2fcf91df8291e
dff2d9bef713c204
18dc1646f1f925ad
f535ece133dbdce9
18161e0e0efb13f4
080617ebf003d203
fa10fa2fe3181fdc
eb05e124f6dcf023
37043405fcef29d7
d2f40c0cf1de050c
0c0a0703ed40e50f
ade1e70b22dbf0cc
25042810db0e01f6
c0c3f7ed1006fa03
e4b3f72d0c2efcfc
f8fad7f891dfe246
f842e315ec2412fb
0309e8edfeed0fda
18dc1545f7fa22b2
f330ece328dddbeb
150d18150efa1be9
070c14e7f804d003
1912de13f12a18cd
e012181808e2f8e8
22e73725185215f5
b0280fd8170eeac7
ff21310b1ce803ff
cfddb2d7f7040bc9
f3ece506121704e6
03f1eed408e8fe0b
300627fd2eed04e6
decefeda0edae520
e21a21e8ed2731c8
d924eaf120e8fb1d
37c9010d08d70ce1
e00eeacc2bddf826
e21803f2df440c1d
0ed6fe07f4e6cb27
1b07de20f92d16c5
d30f171b0fe7fef4
24ec321c184c10f4
b8260dd2180eefca
43fff0110f2e23db
01e708c920f4fe0e
d8d00404fd08c919
f02aebef14d0f2ed
25292a150e121dc7
a5f1c1ebebe8cc00
2711044318040402
deeff8ed130c08d2
1302291debe913fb
eaff09e2dce0e14a
fd0f0c1ddf3dd9fd
f512e6e9e607d01f
05df0ec9fc4ae3f7
e9e2fe0df8f8b61b
160b0b10f9010cdb
1217ff2113bfbd18
3c00fb0b092a25d6
02e40fc525f1fd0b
d6d7fd02fe01cd1b
ef24edf010d6f3f2
22f201fe04fd0eec
0916e703e7def1e8
ff11152004f60af3
f010ffcfffd6c109
37ebf32020e8fce5
e8cde7bd18ac0b2a
12144dc9f024fdee
061cf82603e3213c
0ad2021d1a1a03e6
c4d7fddf54f5ddd4
040933f2e10fdefc
afbbdee61bfcf9fc
fc09f71ff2f72405
db250ae8d7c9ef24
030a17121e1c2a12
020901e6f5f2bd3d
1ef2fffffcff11ee
0618f005e7e6eee7
0410111c06f507f0
f30cffcf01d3c60e
f80c2442f4f82aec
f307f4eb0ff1e520
151b3c22210732ed
df22ff01c9e3e901
4624c81a311cf20e
02f10eb6e7e91a2b
260a6a02d60a09f9
c52313f81ee516eb
0001141a03fb0324
ed23dd0befbef60d
ef18071fbb1431cb
f31dfe14e4e8c528
16e20000ec441d01
d9ddf024120cfa04
2c060305f732d6bf
1a01f705f6f4c8fc
f30e2949f7fd2eea
eb09f4f30af5e91f
161736231c032ce4
e22ffaffc5e6e109
24e50de30f220e0d
e5e6eaef01e3f4e3
1f0f391f18f40ec9
d71bcbf5d8c2effe
36d4e804e514f0ab
f9e0f4022b2ab30c
0aff622efa30360e
e222fd1012bffefe
0309261ee11b0418
f30d03f8feead705
e337f4fa1ef808dd
cdd41cc1f6e1ec0d
fdcb091b03301ddd
e5fd1ee404e6fc3a
f9d9020b050605cf
d0d3f703ef132ef3
24e906e71523170f
e5e9e7e5ffe1f8e2
200f3c221cec08d5
dc1bc100ddc5effe
f306132f241e1cea
0ff0e9fada1f3206
0ef61ce4301c08f3
f7f6d40a0014023f
3103180c054425d1
e7f5d40e1703bfdc
36fb211417ee20ec
c8eb05c137cff60c
0c1bf008eb331506
eb20e1ea0524e0f0
05fd3b23091315bc
0008100713f3053c
f222e637131ff002
d2371de407c3fb1a
f517fbe1f715ff2c
a62fd0fef3bdd514
fc07162f1f1e13e4
0af0f2f4d81f2a01
09f920e5311f0bf7
ef02d609080cff3b
2b1a1b11e1ffe7e3
dcfa35e9ddc7e81a
ecf91a48212e04dd
2f1c3cf10cffe903
fdd257f513ee30f5
a51416dd17dd2411
18f00fe5143bfcf9
f5f403ed10f4fdf0
330a431bfd2f1e0e
e1fbe1eb01eeae43
31f31728c1021b17
f911c7e0dff5ddf9
0c071aee2a1911c3
dcd00a0eee14020b
081919fe0b0604eb
0920f00613c80724
321c1818e607e2e1
dbf431eae1cced1b
ecfb1843272e00dd
331b3af00306e902
ff05f90f20133218
e403e8e6f6f210f9
2e0910e9080bf9e6
19c2dd0cf503ff4e
2b13170a0b19ed02
09c303e0f1e414e7
15fe1520c81c55bf
d2e5f3010ae4ea15
42061612153c0acb
1d1fb9cddcd5ed01
2519fbf2d8e1fafe
d7230af90211d5f9
02ff0d25e103dce6
ed2b03d9c301e315
25af14da013006c8
ef2ae1d81bb8e7f8
fa01fb0b1e12360e
e600e8e1f6f014fb
2b050ced0008f3ec
15c3df12ef08ff51
54f90de2181b11cc
01f4dc0ddff3ff32
38060125c916ffc2
02eaf1d3fcad0c0f
03de3118e9ff2ce5
cd27c722080bca0a
1b30070520f3ef02
ea33e1efc6f7eb18
0e082d06e81f15ef
d1cee5f1fbcefcfa
f92215f11507e700
fd1e1b01fcc413c3
08f31ef305fe270b
cd182bd811abda24
d4ebfb18f8f01cd2
f011ecb8f8050f23
51f705e3171911cd
f8f4d60bd6f7fd31
3108fc20cb1700c2
05e3efd6ffb0050e
25e707f5283c05fa
d600f3f415d2df22
143021e90938e6e6
d124ce0ad401fd12
0903251d012135ed
1806cfa3281d260a
10fcee0c38fe3b13
f0f5ebd4e1effd12
29d801ece11f1ef7
d60de4d75e011215
dbce1bfd01ff00d8
0606292113b9eb13
3bfc0df315fb4ae2
f2072301e706fa0f
0f1b18371f2ff4e0
dbd7cde9fae50707
20e007f32f3a06fb
de02eef415d1e028
103021e41135e7e5
d226ca0ed303060c
2db61b152fce08ed
dbe52802e63e0a05
e5ed17e4d31f1fb6
eb05fbf919cb1810
59161de31a0800e7
ee14c2e2f2d9fb24
070fd43ae91529d7
e134cc00f5d3c20c
fee502fbf11b34cc
d02707dbe3c3f90c
1d0b41260b11e800
f0ede9dff3cf0de7
201c13edeef60100
fef913f1ccbaeef0
f835350afe071713
ef15e4ec10eef325
28b0180f2ed207ed
d5e82803ed430608
dcf116e2d61819b7
eb08f9f71ac5130c
322a090406022de4
abd807130d29eb09
1421e128fc44fefe
c32aa5cbdf0c341b
1af6f4f4072023ec
04f4d01010b6f444
f6f2de2a0b2507f4
0b1afdfd2713fb1b
f0d521f3102e19d4
1b23d3effbd8ebd6
1c3220270a1e151a
0a1ad109f5ffec04
62f6280afaef1903
fb06eb06dd051123
f2f6110c1d250db2
d9130dd6f7d30a06
31270f0502fb2be4
add90b150a25e80b
1818e21ff9410afb
c1369ed4db0c3015
1bf6232e281eecee
d705d0f73ad4ef1e
1e0742061e0c1eeb
f803e2aff5bcf92b
e4c4170600f424f5
0516fa0de5ec0737
122915fed60df0d0
ebd9dde2fefbe8e1
1115140f10c8fffe
e20a210a02dcfdf1
03d9e513cef413cf
ebf4e3fed3b44de9
1af7f6fb142705e9
f0310d061fc8d91c
14ee0525330930d6
bef3c237d820d5ff
20f323311e1ef1eb
d707d4fa2dd1e81a
190d3907250e22eb
f503e1b7eeb8fe28
f71020f5faf614c9
e4f3bbc6fbd2fc0b
faf30afa2432d5f5
0ef9fa01f4d72534
db00f41b1008f2e0
ce0bf8dd1d16f114
0ceb1cda174a44b4
c1300fea020ef0f5
fc05ea28fdfbdf0d
e732ceeff6fffb14
e81412281b3e050a
da0be9d5ffd3b324
3b071bf1e9eef320
f720dc3dddc7eafc
3e0014151d0f1cca
c0f8ef1e1c17e70a
f41319effbf41bc7
e7f6b3ccfdd5ff0c
fdf308f82133d6fb
07f7f8faf2d7273a
0bc716231c0b182c
e409fd0a06f2efed
01fd02f230e3f5d8
0e23d813f2bf052c
c51a1634f90de4dc
c4fbee28f2e7efef
39f20cfd1b130eff
d719fe0a0fdfe41b
1df5ea050447fefe
e2e71c1f3008f31b
20e92e3a0b44060c
f719d0c201f4c92e
061e19efd5eaebd0
e4f6eab0ef080839
08dc2509312be5b2
d4f1c912e200b606
12c3181b1d0d1b28
ec08040bfef0f3ea
010108f02be3f4dd
0923d717e6c30525
2ffb25090132f6f8
e341fdfd1f0bf80d
001a202e0d24fe00
f611da02bfe90f09
2b05c822e01aede5
e80f1bfc1ed22510
facf36220a02f618
a925ead4f5f7c21c
341443ff1a2f35d2
02c9df13f4100309
f5173c00340030d6
f2dbf01e4902d6ef
f8daf4fc1736e9bb
e20efd12def7ee1f
09f919e3361fe504
1725e5dbf9eee936
2dff240e0338f8f7
e43e03fd220ffb09
fd142430102704fa
f616da03c2ef0904
28161ef7d62c09e9
0708d105cbd8ef30
25d1be0df6dd1327
f714bd16b21ba60f
1bf5111ef62a0dd2
f23ffadbf6ec1b0b
05dc184a1713c7de
d6e2eaea0cf9d623
25ec04fa10f3f4ff
e029f91906eef604
19f9e6fac92116f6
faf7f8f3060c1724
080a48fa091adbf5
f5e2f4c5e6c90417
1bf51c00294a2ad1
18f0c92ff2f0ea12
2d0a21fcd22a09e4
0b09d001cee0ec2b
23d4c10ef8d81432
f418be1bb017ad10
12d414111720e7e2
04d0f5fe03ea1a28
0ad1ec112b1ddbe7
dd25010307f6ce22
1ae9151100e22fda
e3eff204d4d00a02
4705040d1f29e7e3
0907e11fc3fcf908
15cd05f204222a3a
eaff0dde17f149f9
3aae4d002a14f6d9
fbeff1041921f814
e0192eece820321d
d80cf50413dbda22
df0e39280d1538b3
cbe4e1d1fdecfc13
17e114131727eee4
08cbf7f804e51b2b
06cff108301ce6e7
e625fa010ff6c722
f5ac083219eee6d8
baf4f9f2d1fc1eec
042246d82018e4e8
15f8f4e6e4efcef5
0f1a11fd354021fc
e722dbff0c030d1f
311afa41f8051fef
ef221bf1f8dbda35
122830ff081b0ee1
d52600fc33dc295e
ffe907c5d50a08ed
f922edf5e1f3fb22
1bed4215ef0f1020
0227cf0bf3b91422
0e1508f11f032118
db250af11314ed09
feac073216f0e7d0
c0f6faf6cef921f0
05234cd71f1be1ed
19f6f0e9e4f6cef5
10081d33e8041dda
dd13d916f0d5f4f1
220ffbf3081beed1
f728121aedeadb11
fce62c1e0e1717e2
dd31e57345af1924
fad60b2b0c1b1feb
14f10bf3e1d5dd12
1fef39ee1700f6eb
fe27c3efc007e9f1
26f4fe40f7fafb14
d1f12cf5101afb1e
f30f04ffeb33f5e1
c1e2c9e4f70bfe1f
fdeb3716170acdf4
f512dfe1aef9f119
13041e31ec0115da
da0cdd15f8d4f6f6
2613ebf10a1de9cc
f9190c1befeddd16
fb190ad31217e6ca
1e2cf80accf0f339
22f9420ef1f506f0
08060708170ae647
fcc8123919fb04ef
e60201ec070b12d2
21162710e516f9d2
fa19d3fdf3f7ffea
30d7f73231242ef8
f8fd1f00bab9c9fa
38c231f20104e9cc
17f6eb0630dbdc24
38e235d20219e8f3
0113de0bd4b31605
2623fe1028071615
ccfce4ec0006052f
021b08cc1d12e5d5
1b2cf210cef1f442
23f3410ef1ef01f1
0a0a060c1309f047
14fa34d0e51101ff
ddf1f5f1130bee18
fec4142bf8f3dede
d81dfddef9fe0e38
04f0cadb251c1c0a
07121436f1e1101b
24e8fa152f0f14e2
eaffe719db0b0520
23281b1d3204fd17
0843e809412a0600
1cfa3ef6043907fc
e0c9cabaf5b6da42
2ee0101b0b2fe203
10cde2f5f002ee1e
14e62f090e3b15fa
1147f00cc8e1ec2a
14f53ccbea0f01f7
def3f3f2190df418
03c51928f7fadadd
d31efbe8f8031430
2523fcfc0b1815f6
fb1511d3fde613ed
faec21cd3bedf30d
00f1d5f102e5e02d
ff05fffc00340606
031ffdc7c3c72b26
ead60d1be61d03e8
e512e113cf0addf7
fee214d00ae9ebc5
01f7fee8c6ef292f
17fd02d10f11fcb8
c708dd121d1901fd
f8f216f208053afe
c3d5b1d4f0f5ee0c
42d91028ec2519fb
d743d30e06d4174f
2121f9f712120ff4
fc1610d305e815f5
f6ea26c838ecee08
fdf1cff5fee0de2f
e2d6fd0d063605d8
de18d9e9c1e20aea
19e10522f910e3fe
ef16c1ebe1e3d5f2
fb282adb051b1cfd
d5060104ee040c2b
ed1a1507d41b19db
3b19c4f0db01000a
42f20811060f3a01
2b01b602d0e65111
e6d3fbf9f629ecd2
f3fe031702cfdc3f
2a1df600020221e0
c8360bfb031a1720
54ef24f217eee500
b716f316ea09df2e
e2d4fb110d3605d8
e618dbedc0e70df2
15ea0d20fa08e3f8
fa18c2f1d8e1d9ef
2ce2012f2e17f0da
2b05271209f4e626
26eb141822f8fbd8
1f09e9fc990e2805
36ce37140f1b47c9
f02a05df00d90a05
f9d0160cf844ee04
0cf0d5fe03cd0953
10142a051f1cfdeb
c2fedcf309ede01f
1af31b35ff110cf1
0d12e813e71122f5
23e90fe34633fc27
d60fe9350520ee20
f301faf5dceff5d6
de08c9332bf6e8eb
2addff2b2d1af0dc
2a05221408f6ef2d
24e91b1c2100fcd6
1b04dafd93102d08
e0110af32b26f1f6
0c3520d7dbe726fb
fbcc0dfd16aef4be
dedb02c3f9d8c90b
f7fa14f82318fee9
e6e9e507ec0704f3
0d0527f30642ecde
dd0f0d17d91efd28
0ef5ed1bfe1205c8
df06f21719f0eaf6
fac620f61ccff913
bd0ff44a1103021a
1afe26f0e841f4d5
0006e9d3dbc1e91d
05df5cf0211c05f4
d232acd9fde8ec24
e5150df82a1deffc
043d25d8d9e825fb
fbd40ff51ab3fbc2
dddd05c1f4d9c206
e9e802053001d72b
d212e2f0d4ed29ff
1eeb2cfd1506f900
ed0fc4e3fd131e0b
f7d0ebd7f6f60bc7
0c08070a20ccd521
58db07fff11d3edd
0818eb01d2f4190b
0ae7fefffefaf910
d3fdeae7e807f11b
1eeee305040f26bb
18d2ac30b2e8ea3e
1b01ea140917ee00
1227b72ce2f1ea11
0eff3b160e0dedc6
f201fdd817ad05fe
ebe7000432f9dc2e
cd12e0f1d5ef2cfd
18e531fa1107fdfe
ed14cbe3f3141a03
300e32f70930f1df
e90ce300def40905
e3bb14ff1a03d8dd
e603f6e9ed10055c
34f2341ddde726b9
f8320320fff4e73d
270b160d184305e8
090d12061af32236
e2d7f9e225162124
e909f8eae5061615
0fecfd00283ff1f8
ea252fe615f7df2e
042366daf6e5e70d
eb2ecb23e5ef3302
0d092aed19120718
fa10ecd7e2ecbbd8
2f0e33ef0c28f2e3
e30ee405d9fa0600
e3c00ffc1208d8dc
e605eeedf0120a5b
fda9e5333a270914
fd02cb33030f0c0a
ed0148dddd23b8d3
0cf40cfbebd52e0a
2fe32f10031afdc7
e006000b18d4d7e6
3c05fcfbfc38d6e3
0f41f927d3e7d21c
faff36d1050b11ec
fefcdb081a30fe30
05e21e0641e7060b
fc3d0bfedcdf0520
2e17374a2d0d2df7
03e5f9f6ecf6f213
26ff152028e6f3d8
d11fe90f0ffcfe2e
f9b1ed303f200715
f908ca3302120a0b
f00246e6e025bcd3
07fa0bf9e9d03010
2cc30deeec02d4f9
c81bcae2cdfcf4fd
dbf922ec2e4d1bf6
e1f3d113060e0838
f425fd39f4f809e3
0220fce9d82b0e51
e0f8072c1e0007f5
d222cafa0ad5d01f
37ccfb0a12f4ecd6
f92ffcffe42234fb
f3f711e808ef16fc
ed05d304e3b82e19
0316fcb8ec452afd
0935cef80af0100e
340917e62d2f09fa
f30c1209cf030120
26bd18eaebfed1fd
c917c8e7c501f203
ddfa1ee6304c15fc
def4ce1b03070137
ece626ffe9f4eb00
fe049dffcee90ffb
11cb0403031e3dc2
50f6d907d6f80108
24cb20e3373febff
0826dbfe01f703e5
0eeb291c32e403d7
c60ff010f103e43b
4c0e16fef2f5ff0a
2e02080d04103511
10fae6fcee160af9
cf1d0315d9b82f0d
2cd60fd432c90806
df09f7f003d0ef28
1dfaf01f111f08b7
fee8d7edf4fb0540
e6e225feeffbf006
01079ffcd2ec0df2
18c50507ff1c3bc2
55f5e00cd7f10306
2eea2a0a032af5c9
f2070914e4022722
f7ee09eb0de324f5
d310f1e2abe9e902
f3e203ee53f1c3f9
e207ec25efb3f8c7
fed130280d1613fa
f81011e5e9dade5c
24fc32ee662defdb
d81bf50affec081b
220a1412e4ecf2c8
1a30e42016ff00eb
f8d345112deb0adf
2f0ff80b03fae60d
38e2fff4cd08d2eb
07dfdf1c210e1317
2def3105032fffc7
f303020de7012520
f5f00eef07e421f3
d208eeddb0eae9ff
42ea10580e1d18ec
d8f5e71b0fd90c20
eef00f1cfd1afed1
b84ddf24e7b40c2d
06e803f91532f8dc
f72beb1bf72b001b
ef0327f002f90207
f640f6fa3de72028
32caf3ef2a22fc07
ddead80fc940fd26
dd070301191e01f4
17e7cb10c6f2e11d
f3f91ee917e9e5fa
013bf8feebe02618
cd0502ee10de29ff
c7ebd8f5cbf71ed6
3fea1450111315e0
dbfaea1c16d90f23
e8f2101efb1df7cd
c14fe328ecb80f31
25f0e9160921dcdf
eb2ae2ce16ede810
0eba12daf6db1315
ef09ee25bcf30d14
4e093a102cf3ce04
d72ddf16d4f1eb24
430216e3e1f80dca
0af50424ffc002e0
fddd1dfd09f724e3
f03ffdecdfc9fa1c
ffe4080709f6eff9
28f0a711c7f30b20
f8f9f925e331eb0a
0701f50ec1e91a1a
d4fcf6d827f4dab8
f1fddaf4101af322
22ecee1d0a21dad7
f230ded413eaed18
09bb12dafbe21311
f30ce824bdf60c11
f5d211d65dd92303
0e190604e8cd1809
eb13f4f925f228c3
ea1a0ef4cbcc2220
10ec18ed0ae2ef11
fcb9be21d704e517
1df32fea09320ae7
ff20fe0e04111f10
32d9022915fb01ff
b937e636fed7d415
f1eb19f50b19eefd
e3f5c9f941ff4afc
f6f20df2f30ee4ba
1cfcccfdf3d4ff05
30c6fb1f390807ce
e72edaeb020e0724
f8ce0ddd63d52002
0c1104fbe7cc170c
e211f7f727f220bf
e01a10f5d1cd2c20
2ef336082233f8df
15220305eebc1b26
40f70ffa091b0803
251f0313db250e20
25151725e6f7c2f3
e8f1e81bf71c1ee9
c7f41ad954f009da
c92af8d1aedd0ee7
fb0e2309131005c9
0c48d0f5fdf60b1d
faeb03081df107f2
e925fa3108ffcf34
03f856dc2d1204a5
0506f62712030d16
1cf7e714e6031b0f
f52b0705fbce15eb
31f032062533f6e9
13260303eac41c1c
3bf209fd04190602
261c060fdd221121
ee04c813081de714
e91ae01202fd0229
24013ef512f8d924
f2451effeb121e38
170714181920e9ec
021abcf8f1c1ebf0
202134de071721e6
0f21f80ad5e6d141
e3ede9d71f0607e7
d916d1e4effbfe3b
e9e01ee3ef14e8dc
084aece6fa1cf5fe
0bbb2cfd0bc8fff4
fcf3053deb0b080c
28eb1cdf533ec008
f4e9d5e9e914161f
ecffca1a0316f118
e020e01103fb012d
1f0543f510f5d726
f1431efde612213d
e8f71af7e933fb04
0243e614c31a1a2a
06ed2d171a28fab9
ec352adee2ff05e9
0cde0f0911fb0b09
fe08df0e0b013134
43bc05fd0be2cfc7
00131cf813192e14
d3f033bcfe001aeb
f1f3e6ff20feba26
0cf91e091c48d3e7
072d0a0be8cf0dff
311051fe4bd4f2ed
e62ef72ae0f3fce2
111323fb311503ee
0be0e733d9f2eb14
e6fa15f2e434fe02
fd41e314c71c1924
0bf234111729eeb7
eb2f25d6de0200ec
daf91bfc3e16d2e3
31f0e9c1e9c8f134
09db27ea34f22b0f
cf3ff201e1e5f624
e7deeddf49fb03e3
1b03dcf1f70f0e3c
23ca23fa2517c2d9
0f07e7040ce81501
30f40ceef9eff3dd
ebf105f1120cf7d6
f4bd1ff030fcddde
b609f814f6cf13ec
40e0f8022f21221a
f2fde51f0a1e07f7
ce0d24ebe720fbb9
f038da230728101d
d7fd22f73716d1e3
33f3e3c5e4cdeb2e
04d222e23eee290c
ce38f103dee7f124
11d907ff011313f5
4aecf4d2cff8e82a
27ce250708e0ffec
da19e316ad2b10fe
0d11153cef3cfefe
d822eae002e8f02f
401c09e6fb13cce0
0e2aaf5dd7d50a1a
e902e4e32119e8f3
1729eddc1a1dfaf1
13f70fd3ffffe813
cbf8103507e1000c
12f929f03dece1f4
0842e31cd10f2314
07f60d120d1205c5
2435ed0adbfa0d27
13da08fb000d15f0
45f4f5d3d5fbe630
1fd228fb05dc04eb
df25db17ae2c0efe
33ff08e0eefcf004
2d08f600d9b41cf7
04fa11ecfcebf3ff
f703e411d5f20cec
f8b809f20c2b1be7
f4fcdf3eec33da2e
1602e404eb0cefb5
d740e823e116f723
11eb29fd07021dbf
370fdf08c8da110f
d7fb24fe254306d4
c61ea4fe000e04fc
3a07e4e7f208d0f9
0d07f8e8f2110a08
d3b6fefc24eaf4f2
d61805dfcafe3d0e
32fd08d9f6f8f106
2b00f4fdddba21f2
02fd0feefce9f50b
f306e70dd9f70ee8
09fdeeb214ebdf0a
0a0ae50c0409212a
57c2053b0625d9fb
ef18eefac20e0045
dcf6f6e7203af9f8
bddffbccb8010400
052418ef2520d8f6
0602e118ed10f739
e0fb2df1fbf9e506
164deb36fa1f0c0f
16fe15f90f0f15fa
dd35ddd2e5e2010f
f9e745a7e3f019f9
f933ea16f8de0834
e7e2260e4908f9e0
072a130bff0f0a02
0a00f7b713efe10c
0a07e60d04fb2327
56c006380327d5f9
f613f2fdc5110047
eaf4020229ff07fd
ffffd7f9e43dec14
e0be0a2f491df2e1
040f0228df0e0016
2af6f4f12e24e5e4
2632e8cf03eb0be1
04f108fe05f8e9e7
c4f2c004dd08db0f
01071c01fc09ba0a
3402001cc9ca201a
06df0c01e5141db8
ed26ef451b19033b
0add34ee1a42d2cd
e129db2efa2539fc
00041ded33030125
d41f09280cecd310
e7f303fd27fa0802
fdfed9ffed40ed10
e1b602314f17f2e0
07130a25e1060612
dd0cf5d206f6ebdf
1304d8e705e04208
18e92c2923fdfb03
c111eb22c9f01d09
f70e43fa27fff3db
0830e42201e7fc16
3b12f8b42ffdfaab
eb3bf009e4cf21fc
cd2e0b111dfc09f4
2f221b3101deef31
1bc90f030a1208ee
f5331608173e2d1a
f2cc221a1cd9282c
f60ef3f6d5220a0f
14da36d902fde70d
f91713fbe2c7f525
df11eed307fdeee7
15fed6e908e84206
16de2c2327fef508
c50ceb23c5f41906
ea1522101afcbfe2
052acf30dae51920
d4cb21e524032de4
f315fe211ffd0d1d
d5d212d60000ecd8
e60fe81bd922fcee
18c935220cf4dcdf
00e4010ec404340f
151f2af92415cd0a
f33713e70bff2e1b
0dc9ff1e22fe3306
0114d4ea07040e08
32fff3d72e3e1a13
00deef17f9dbe71a
dae831d54aff19e2
c23d360a13083a25
ed161c131af4cbe1
0828d42fdae61522
d3ce1de41e042ae6
f310f72318fb0917
06320806d6e611e3
f419e9fcd63615fb
c7d7fcf20a19f021
060dfd3bbff0ed25
2eb5fa040cf4edd7
e03712ffe8161409
e3c9f9302237f715
0a09f411f2041e0d
24c834d9172cf809
1ed7c104df132235
2de93fdf1432e9d5
02f7ed33d7fb0dfd
e1da0d0a34f0ecc7
1d35d0121516dc1c
1c0e05f22dfcec25
e6fc092013ea133e
082a0509d4e913e3
f119defed8351bfc
c6e1fef00817f11d
040ffc37c3f4eb24
dce92b03161dc213
e45ad202e3e40e1b
13f6c3decfd8e4f8
1849e712f1e11e0c
04ed47c23524031b
001fd1ddd01b2c0f
16f4261618fb0af5
ecfff7381adffa18
0bef2cf5f806fde0
fffe0a2fd2ea0c55
0210f40a0a301909
0508f712d8280fd6
f2e0fefb27ca27de
f8f2f10bc3222c15
040afee006e3e6f3
f53ffceff4ebff3b
dde427001215c315
e555cd00dbe20920
0ef5c3dfccdbdff9
1d45ea1df2e31f0c
e1e6e4191017d724
09ead1300b041c3e
f1f600e9190706e8
f801def922dc1c00
1acf32c205e7defb
d61be726d41b2605
21e1f1e903c211e5
f611f909d90f02e2
d7ea30031e091f13
010f141102d6fceb
cee2f4ed46e2e29f
f1f7d11f18eef316
ecd51cf52fea0124
01fcecf1e9c3122b
19d936094437bfc3
eb3a1cf6d61c0f24
e8e3e2190c1cd426
0bebd8270c071d3d
f1f801e515fe0de4
f206dcf722d92105
2027fd082a00f7ee
f240d112f0ce0c25
2bc1dcee27f0fdf5
f00412fadf231dfe
1ded1af452ede101
0b1c3319e4042721
1de513ddf51e3ae8
472eec220ce82615
03d106b419f1cd1e
f511f1ecc50ff713
f6f70d08e0f0f703
0f2be412baf2f823
06cd42ef3307fbe4
05e89a0302250f16
f32af10302f9f4e8
3022ecf727c92907
262600052bfbefea
fa3dd215f5d21122
29c9d8f029f4fcf3
ef0313f9dd2817fd
09c8060afe1905f2
d135bc230b0a1906
f3c9ef000eedece7
070b13fde8f30014
3f0bf9db711d1a10
1705f5f8d118f71b
b5f62fd5fc29eafa
ff3cfafc0215f012
f0e41ce61e1be44e
1642ef1ae217113f
f50c3205ef0ff4f1
f442ebf6bfe53100
ff060edd1e0ecfe0
2fe2ecfa04292c27
270c02be09ceefec
daff0406e6fdfc30
0bcf0205002009f1
ca37c11f0a0518fb
f3cdecfe0cf3e3ed
020917fee7f6ff12
25f541b43a33bb02
0ef1020bf13d0905
f3fe0a0936e60703
fa31c45adb00f71c
20df25093d2414e4
12f2fee5e02d0f0a
27ce23c009f1f2dd
1ddce828241616f9
05d80b25e621eaf9
dcf503edf5f9f10e
00cef1fdf30603df
eff4de0ffc2f2d08
ddd8ecfe34df120d
224a2602d4e40f1d
01ddfce2230ad0dd
2422ef0b15cf2e0d
27f244b83b34c3fd
0bf7040ef2360805
f5fe080f36e30801
fd2cc25add07fb1d
2e0819eedd0af7e7
cefaaafcd4f913f9
d1ee14fc11dae8f5
e6541afdfa0b23ff
f7e3eae41a33f209
29150b08e41f0d1c
01de02dc330201df
d936130711052c21
fef7f42b0ad5e2e4
e30f1d33ce2dfc04
d4e620f8e2f0f401
0ad999fd00df2b19
06fee1c50c1ef2f3
221dd009bede0f23
e1cb0df31d012ef0
f90dd23ac4f61b03
270211e4e30df4e9
d1f6a304d2f817fb
d9ec17f812d6effb
eb591cf5fc121d00
05a80ce534f7fae5
f207fff909f02427
03fcf70b0bfef1d5
0732edf9f01432ff
f10705e2e9ff0e1b
1003e2dd0f15f80b
031643f33a11c615
fc1cf32eb9f3164a
13e023e80018b40b
19eef910e1323201
e9e629b553cccccb
f92a1012def7d11a
09d006e616082de1
2e0be2f920ee2136
40f2d3e413081846
1517e515eae90d00
faa904e239f500e3
f40707f604f12824
0cf5ff120effe9d7
0630eafef5112b01
17e3f7e5f7f7f6ec
dee4f20eecf7f521
ecda13e807370209
3c0b0323ca08001e
ccdf03f313f1eed5
ebf5020c21fa0df2
030ce9f80df52e01
fb24e62fdcfe230e
0de527c44adbd9c6
e927ed21dbf1eef8
df04eeeff9e39de5
ef3ce103f4104211
d12b1f10230f13c0
063bde0fee133bf4
0ce4e4261afbe317
e353bcebdd05f7e5
16e4f3e9fbf7ede8
e1e2f30efbf3f51d
efe012e502350d05
390f0726d408fc16
0efb240024e8101d
3d45201b3523fc16
ecf31ed60721c50e
fe2cd517cbee0317
e9f1d8071914d1df
37fb0a13d32d1a1f
45e90dcd0c14dbd0
fe0bdae7f0f4263a
05f70d1816e3eee2
02f5ce14e01d5d05
e7f124f61405e5da
24360348b71003f4
25ecf2cfd51d1fd5
0c53fc08f115e7ee
0c001ff90607f633
dcfd000ec00f0c1b
0dfd2b0a21e91616
413f19153721050d
f3ee1eda0e2ac712
0029da13d1ee060f
0701171becf70405
dffa011ec81c110f
2bf90ede1efde60d
f2240c26e2131a16
c5071cf81a1f0fe4
f6f341342b22ff2e
02ba18b046e4da0a
0b2e061dd213fc28
ea3d1c06eff30602
412406ebfe0dfdef
1dea21190e27e70a
1c3de4e0d4e6f640
e2d607ca210fb3f7
f51bec2bc4f711f5
ded63df6fee1d1d1
f71deb19fbf121ee
09fe1519f4fb0602
d5fcfd19c7241211
32f70bde20fde30c
ee251021ea19180c
0ccc132dfad9fc1c
eda5dee1e60d4202
c6e406c42503f106
0d1e1ded212601de
f202200a210220ff
e4ebe204e60e3812
17ddf8ef5a44d4eb
e222f210d6222738
11001ff3e40c0719
303f1a1bfb0700f8
ebe5f6bf15f52eeb
0633f92514fc2719
d4f317c52be8d9d3
ef25e217f1e83622
0ad917cb11fbfeda
1f27fc22e2f50b15
07ca142dfcd8fe21
eba7dbe8dc0a3ffd
c3e5fecb2a00f607
0e1f1ceb2126fcd9
02e8f3ddeef1f200
012a260be6fd04f8
01db04fb1cedfafa
0dfebbdddd3203da
2116f6e7dd06dbd5
32072535ea231bfb
eed14ed4f6dfe5f9
2ff7f5ded5f2de58
f0fe12da111a07f8
24fcf428be03eae0
00e5bd071df2d6e0
f329dffcdaef3d0e
16e1160e2a21c3ce
e53bd737ebf21a2c
e30705e00122e91d
e923d316e02e2309
09edf0dde6f9ed07
002b2a0be80304f7
ffdc02f923e8fff3
0f04b7e3d63501d9
ecd123e009d8eb1a
05f6d417c81923ee
eceaca002bf2ece1
2520d402f90deaf1
d5cc34b701e40f0b
0e432407def2151e
17e8e3cf0135eafd
fecd0ce9c0e1fbfb
f6090be3ebf5b0d7
1124b3240eec0612
280234f2e7e7fbd3
0a140322d9fb1510
05c71cee00ece1d4
2fe02917c444231d
1cea0108181f0ffe
eb2b0df7d31548ec
eacc21dd05daf013
04f6d019cf161ded
ede9cb0e28f6f1e5
1f20cf06ff07edf4
f40933f602f0d2eb
e318f005fc030b1b
58d8e6b727e11bf9
e0060412f2052a40
def709eee9f6cfea
051ff44bdff008f2
e30029f50b1004e4
250bf4010a03110c
fb2cd81a460fc2f7
f5d4250004fe2df7
ef9217d93101e6f2
1c11ef141e1b09e9
06ce200864ecfffa
3b0dfd1ae1031127
e7c024f92701e5fb
0c3afb111022ded5
ec0b30f902e9d1ee
e91df30600030b1b
58d5ddbc20e013fd
e30a0511f006303b
09e826f32decf8e1
ed0a1836fef62c09
e20cf1e0f8dafd05
05fcfe35fb003d29
edeb161628e2b4da
315cf5fb141434e5
d0c8f4e805f7eae7
0aecea2dfb0010f2
f80dd7fe35e107e6
cd3cb625f30e1af4
6afbfa161ae20be8
26061107e3dee610
d71b15dd08f80011
052ef10cf8f7f606
11b128d14913f3f9
47f6fef9f4ff19f8
0ee627ea2eebf6e0
e80b1637fff72908
e40ef5e9fce3ff06
07f9fb32fc06412e
d9cf18d12af10af1
2c3007e1ee2ffaf8
09dbec14f9de06ea
ee0d18180ffcfef1
c904270e3405d026
e324ef05b4101824
00e1e80418f4c5eb
e2f2c42e0d4816e4
e5e432c9f910e1df
fcdefc23fb11183e
dbc115f9262ada08
dcfce71dd1daf50c
000df3191a13ddf1
0c303a4cedf61f1d
f3fe11def5beff15
1d1bf028fbe2fb01
d4d114d330ed0cf1
2e2c02e5ee33fbfa
06d7f50ef3df01e4
f00816150bf4fef5
ff2d3df4fbdbee09
10280b0104022508
07f22be924fede07
052b1dfbe2f5ea0b
ffef2600e10408f2
32d3112701385bf7
2bfc060b141605fd
0b0a110bf82cc5f1
e7e7f91506e8c8f5
150df8ffe7d803f2
e8e417e12c12ff08
f41e020201e94416
2fb61ed00ddfdfaf
2037152dac233511
d2f6fba023e1e7e9
0916f23dcded04f0
ff2b39f7f9dcec0b
14230dfb05082e0a
09f32fec1f00da04
092b2600e8f4e40d
efae26d02bfaf5ee
06fb2e11f14237eb
e808289f14eee0da
fd250706e402342f
09f315010704fef9
fd1bec34d7f008fc
0b0804ecf536cf23
053720e1eed0051c
d1d9fffb15f809e1
0bfb1f0afc312601
2febf42624e5f604
f921fa06ef0224e6
19ca1c91eaef0f01
47dbc8fb01021b00
d0eb13f722fdd70b
0de0fe0ce12efa33
f0ab1ed12cf9f7f3
0dff2f15f83c39ed
ed1226a217f4e2dd
002d0b0bdc083a2c
091217e7ed24ecfa
ed2fefefd31721fe
d024f90a6402f3ed
ed270445d21d16f5
f00ff0c5efcbdc11
1d2f0f4ff201f800
0cc524091713b2cc
2112ed3dfe47fd0f
08dd1a0929d0e202
2b28f20fe2f81cdb
f0073d0a25f3f0ec
17170ff00c1307f3
f711d9040104d1e6
fc17fb1af030130f
ffb6ffe8171e39ed
17e6161c30d81916
071721e9ec27ecfe
ee31eef2cd1822fc
d32bfb055c07f1f3
f328ff41d11e0dfb
00c9d5f2e11905fa
1b11fce3282b2110
d6d704d0fbf9001c
2506ca1ef0fc0b0e
1fdee2f906f9c5ef
f7eb14e9f5fee80a
02c0edc11ff4b8da
fcd32e2aae2f1012
cd1b03e5162ff8f7
ff35f10df109f8fe
05ed07e111e6a9ea
222fdff5d50a23fc
f3ee5cbf30cd331b
fdfae4f2ebfdf207
fbf005e81ff6e0f7
091f1515ee2c35ee
fdc8d2eee21cfefc
1912fee227252107
d1dd07d4fdf0fe20
2303cd23e702100e
21d100f8400bde00
09fcee1e0b1d11ec
27da07ff1bf9de29
24220707a522413d
00e812ffeb10eae1
f80ec9141c36fa10
0d0b16d82bea08e0
08d30825fb4cf6f7
dcc6e9efbe04eaed
26231526e204f5c6
ede31fd55af9eefc
112cfd05ee1009e3
e133f1fefffee8f8
0e30dc250013271b
eb09f0171f31fcd1
17122233fae2450e
21cb06f74004d405
0a00ed1f0c2209e4
20d5fdfd1ff3de28
2b1f0a099f1f4a3a
ead5f4effef1acdb
031be7140315dce4
f9d9f1f43b02d201
d4fa1425e0ea1a0b
e639e50a2e0c29e9
09032c25f306f6f1
ccd80b0511fdc214
0733e415093a2934
d7d829aa16caf613
0603172acc2103f3
1520f6e700c0e326
033c022700213541
b2db21fb0106f018
e1e40814fef315f2
f8d42a19fd18f0d6
180eec03d6f6ff0e
e7d9faecfbf5aed6
0118e715fc12dbe3
f9d7f2f73d02c9ff
d8f91527e2e91d0d
15f712f90f20ff0d
f91f27f3c31e0be7
d6dce3c83128d5f1
d301e52b08060f16
c9c403e3d7decf11
2b17f91636401f2a
fde01507e336d8fa
e0dcd00ed4142c27
ddfcf9ff10f9e539
25fa0d3700f7f2e5
29f227d6fef701f6
0e09ffdfcae3ff18
e7f80ae834b1ff09
2406ff3cf000262e
e8d4dde90fd9e310
0b15fd1ab9490c0a
18f714fb1624030c
f71c25f0c61410f0
cedadccc2928d3f2
c702e12c0c040f13
04d7f4ec02e8e317
f836f353eb14c00d
f7fa231c0de3f0df
e3432614d71800dd
0d09fcf92ef7cf0b
1c4ce3120a175bf5
e4dc00e806e00b25
4f22f626fef2fd1d
c8f5fe0c2207d306
e9f6fa36e23c300f
051b02f319effeff
eadc0316dbe85326
e4fff8082c0c07df
2103f02befeb02fb
08fe3febdfcb11de
35fd2c0212053cf1
05d6f2ee07e6e318
fd34ef53ef14c50c
faf625160ce5ebd9
de4e2814d816fcda
f502e0f213e4e528
1dfaec0cc3212346
1d0923cd44f61106
eb14c9d5121f10e1
cef1050ffeeceaf1
f71b01ef06322d13
ffccecddf945bcf1
10491bf4f31a1cff
e713d3072fbefa02
f1f4dd31f51c00fc
b7e3f801fb10dc07
08f2082ce91003d2
e4b6ede10522bffc
0416d334f32107ec
fff824c31b0cf4df
1b0b2d55fe01f114
f1ffdeef1ae2ed2a
22fbef0ecd212d47
120723d145f60905
e60fd0d612200deb
f6cf38c1ccc908e8
2418254ff8ec12f0
f4d300cb3804d2e5
3b05070c05123b06
e7e2f522f705be09
06381126feed1a1c
03f83be93ebbdb0c
0c1df5fcc70efde7
cae0e9c204fdd7f8
ff09fd15fa23fc09
d6c62ada27f9f44b
0cfd05ebf51a0c35
46ecfbf31ceb06fd
04e0230adc07220a
e13203fb05f01313
04ec13e5f9040800
f8d23dbdcbc809ea
2a142b4ff9ed14ef
f9d901cc3607d0e8
390700110e183703
e4202bfcdad319f2
2bd8d3f00cf6f6e7
04dce609f2e104e9
22fe220016fd20e4
02fe0602371fddd3
2c0f0e0912041f0f
f9f0caca4cdf00f4
fbf7143ee2fe3ec7
dae90af921bac9f5
ec2bf81ef930122b
f9c92cd4fc00c60f
38281a14c0f316fb
170aeff3f9e3f228
1413002c0ce3fcff
e4e1fcf142d0edec
0546e44fda0924ff
e92427f8d8cf21f3
2bdcd0ef12f1f2e4
00e1e311f4e004eb
230223fc1c011fe5
c813d3d22c1b0cfb
d9190e12f40bf905
ef2b29da3af1e615
212aea0213390fec
f1ac1adad9e3db0d
fa060034210cf40e
1f05e70b070df0f3
e717de18f14346dd
dddf02ebe312edf9
f70e38f3db25df14
06ed29fc3905d1fd
18190d1fecea08e9
c9fc2b062cf3d92b
2d2c2b2ef10e5f26
eb0b19e025c804dc
25ef270af9f50019
c111d5d72c1509f9
e31e101af011f905
ef2e28de41ece114
1f29e0080f3c13eb
c50b10e400ece4d9
291f132bec0d2bfb
23b2d1f0ebfefbe0
e42fec2011f03b1a
c7edfce70cdced24
180c19f8f5f13a31
e8c309fd07e607eb
12e4e72ddd0111c8
0a13f8c426e4f825
230c054bf5290cc3
eae3111d1ada1704
0806fc0abf2c140c
ffdd11d8d3e9d0fd
05e0efcccd062400
041abfe6e709ed19
1a0ae015cc08ee0d
c40512e709f2e8ce
30191924ee0924ff
1eaecef0e9faf0e2
e835f11d12ea3f15
ead9fb0537000ada
09c33bf8c5df17f9
b2eaecbf36e5dc11
08051a100b12101c
13effbc9c201ee09
0423fbf3d81423e7
20e6240e06d1eec9
240606273b08400c
dbcd14120ef3e1ea
21fee933de25f401
071515ff14dfe427
fb351044ee16fbe4
eae931c80ad4dfe3
4e0d03310306e5e1
effff9fe08f6df1b
e2102cfdf7fa45e4
eedffb0430fa09d4
0cc23efcc0e20ff6
ade9e5bb35e2df0b
0003160f040f0d1c
d9ef15b800e4c124
2cba22ece9fc2d2b
f7f00ab915e20cfa
fc1f162ef90c1a2f
d2f7eae322decc05
2e27ec14fa252805
0dcfba164212f605
f11b17ea2a1723f6
091001e20912ff1d
1d04e225e402fa0a
f6c0fa0711040ef3
353ac43ada191807
e931fc0624e10d3a
002b1efe1c2e32f2
29faf3f9e8c5f309
1eefdb36ed061f01
d4eb11b600e1c026
23be1de9e7fb2929
f9f907ba11df0aee
f91d152ef40b1c2f
d3eed2d32fe90efc
2bbcee23f02306ff
f712e6ccedd4ddfd
3d10e7fde81a0ccb
f9e7ddd219f6ff1b
2a1be9d6ba142702
e4cbf500f9cef4ff
29090e400c1e1ede
fbff0ffc093408f4
f80bf1f6fced37d9
231003e3c1c7e0dd
170de439f1f03825
fd0317e04ae5e6e1
0f244a33fa082913
f5bc2dfbe70b0614
f32518e1f0391be8
d2e8ded631e20e01
23bff921f32009ff
f619e9d0f3dbe005
3c0deef2e7180dc7
f4eae1000bf2ae3c
f11e30141d0a1c0b
e413f60c17daf1ee
2b24ed48e918290e
18faee94f0cede03
f92904e90bdb2208
07030fea2ae1ed0a
3d0f2507bcdf18da
c5c4e41835e506e5
0c2d002df32ceb0b
f305180bfd15ee06
00e7f9262046f1f2
fa00181cfdd91fe9
20300827f20921d4
03120b0114fadc05
49d4f74101012916
f9efe8ff0df3aa31
f41d2a101a0b1e08
df19f41015d5efea
2c26ef4cdf1c240b
0104d3ee09140f25
1c33361de70df2f0
30b31ecd17e7f2f4
39ed0a06141f2131
f103f7eae31ec5f7
27bd0ceae2fc03f7
db07142601dde33a
1f0d0713e93c1615
a814f7e221f5dc04
e632c82ed3e71a15
cfdd0adcedf4f033
22192337f112fe08
08ef0db717d0c10f
1843fa020403eafa
edf7de0520cbc818
d6eb08160f271e19
0305d7eb1215182b
1d2f3222ea10f2ec
2ebe1dcc1ce9e4f4
38ed040b10282033
f5c0ee2120fbc610
14250843e928f401
df2502da18ddfcef
f300d93e21291deb
eccfeccaf9d0d8c5
20fcfc01e01733e5
f42905f3dc23e4d3
12171d5201100419
fe04e6fd0713e5f6
1a25f101101cf610
ded9f91a0b09fb21
2fdb0a0af335fb2f
dde2f3c83bead666
0c12ea23da402ae3
fa0c01181503e9f5
f5061feafaf0f8b8
edc0ed1d23f6cf0c
16250845ee1bfa00
e42704d615e1f9f1
f5ffd93e212f1be1
e5ff1bfe1b1cf908
da261603f715e603
f6e0ddb0f6a5c929
1c11f332de2e18da
283dfc0bf0d9eb39
ffdffd060823390a
f8f316e7f713f502
1b2dfaec14f54619
cef9f1cd25180de5
101a230cea3033fe
05b7e6f8510be3f5
34f5ea22101a05fa
effefcd8f11415fa
431638d8fa2927fc
c1f015dc1af6f826
03e20f2ff8320e1d
e3001c052016f80c
de211801f712e203
ebddddacfdaac823
2011f236e33416d1
1818d4ebf8ecfef4
24eb221b0bf0e8da
cb092a140ddcde25
1c0c055eda24f6d9
d6db19bb3af5e500
0904192ed916f9d8
03ffe62119d5ddd8
fb2c0c05c7df2702
fbd9b3e2d083a524
0b02d620071ff7f3
e2e809041517d2e5
1de9ee0f05fb2b25
ea1dfbf103c81706
0f27ef29fc0629f2
dff4edfce60bf901
221d14f5fffe1403
121acfe3fbf3fef7
23ed27190dfae7d9
d70b231008d7e226
130d0257dc2bf7d3
efe3f3d5f9c7eff2
1dfeed0929241405
0f0a23f82112e9d2
0c2edf0331132309
c8fcedc222d62037
0b07f6f9ea1d05ed
eadefed5f50d0122
1a221835ff1b05ce
fbfbff1654e9d52c
15eaff3725eb23ee
d900d1ed05e6e4e4
19ff01471d2257d5
cd020ee6fccdf1f6
17120bead2c113fc
09f5acfa3ae2f7ca
06fb10eace30fbf1
f4e5ebd9f4caf1fa
1bedf10726261a0b
090520fb1e14e6d4
0a2fdafd3212260a
b82d17ccfffcf708
222143213407001b
dee601d4fdf31428
f30dc02819083834
172eff0505f9e916
0e223101c21002f0
1af7f10a1ac8b60f
2b16d00ee7ef200e
f9fc022b0bc3cf08
f9fe214105101e05
f5f9dcd612ee1b09
3406321024fd39ca
c4f8ddf939b51414
ec06f503fb24fffe
07ecfee718f2e306
3d1f0c1ff1ecfad6
b9271ac7fffbf602
2622431b350d0619
d1eb07d4faf00d23
fd09bb2a240a3235
e3edfbdf0aec1bc8
d91af70b193f19fa
d821f8f60befad3e
3febfaec0c0b22e2
ef141bfd0aece61d
3aee2412f71612ea
e9ead9fef2c8c4e4
1101db0afbffd217
eebcf0dadc15e919
160701f2e2182406
16f60709000c0701
50230433d510dd0a
f9fdfafb1e01060f
3e012723ef3efef6
111be5ce08f89f41
d4322032e222180c
e5f3fbdf11e61fcb
e219f9071a3e19fc
df19f1ed09edab46
42edfef20d0623dd
e507d2f8df13df0a
06e6083f0c0e01f1
fcdf18040fe1c219
02460228e607fa27
acf31000e00f08fd
002dfc30fd1cee0c
0bfdfcf11af1130c
3ef41a07cc1d351b
efe4cfee2007e737
0406d702f1d9f4dd
c10cd110ffe9f82a
33ccf609254318d6
f00b00bffad2f3f9
181ae51df20e4013
0402b4e72ab81025
140f0cf4022d4c16
eb01d7f7da13dc0d
01e5083e0c12fee8
03e11b0909dfc119
01480630e407041f
180dfdd905d2e71b
fce131040e57efea
fbe1201845d3ee06
05082606ff0a3109
e0e702c805d7ffff
54f129f1f81106f7
d7fde0d60fede64b
241ce4040434210d
d0172311ff1fec1f
2507db05e2151b00
2202b1f1f8f10ce2
f02f0bf3f0f422ee
d80a37eff913e215
1af5160cfd163100
e90aef9305f3f00a
244022341e0bed0d
0d09fed103d6e821
03e834040854f2eb
ffdd27193dceed03
090b270dfe0f3605
e827b3e8e9edf8e1
e105eafaf4130bb7
f40fe6162703f30e
fbfc0d290b260bed
d51612a9fdeb0719
18f51b0ac1f5fe07
00fcfb060fdedae5
2e2b0a2dee2725de
0116fe170cc4d6f8
1d210b38ed3ef910
bde9f6ef18fd0762
454d0b1911ec06fb
cb2d1ff0e2efd71e
ea3c0dd419121ee3
eefff2d815f4e903
10ef13240704413c
ef22b7f2e6f0f4df
da00e7f7f11609b3
f90ee90d2504f110
ffff092c0b2911ee
0622f5d3f3e905d1
fc122721e3fd16e7
e7ef22be09d3f52c
efe71cdefa1c21d4
bee70f2f21c8de01
1108aef905020308
dfbcfbeac31ce91b
f4202df3fc091bb6
cdfddade27bf07eb
35fb281c311326f6
f1c5d7e70ed6e70b
06d70730fd1b12ea
d737e315f90a071a
03f5eb370af62ef4
f91aebf22cd113e6
1a271d19e4072f14
0c1cf5d7f3ea06d7
04142d29e4fc15ef
e4f41dc10cd3f32d
efe81ad9fa1b23d1
d925c0eadbcdcb02
09f91419d6241ee7
f2ef00ec4b05f2ef
182e28fff52623d0
d5fabbe607f7ca02
e8f0e01f03ed0313
fded0df4dfea1401
21faf3c7e42c40fb
c5ee24faf6190541
1ee725ff4a10fd04
c3231ff0181bf4df
f2031e23f019eac9
d3eee3cf24ce011a
fb0ffa2df827070f
d8e9d1e603d1c8f8
f115ee092725fadc
e124c0eddac7cc06
03fd1322d2230fec
fced02eb470cf3f4
152d22fffb2718d6
da0c07e7f8c8030d
fae3292b1e1c1025
f711e8fb2022e4fc
10effe20051425da
e5d8cfde0f01e123
5e15fcf2f4e15506
f9dbf10514efe90a
0d074d06f032ede8
050e10f5ed18f4f8
40ed00f3071d17fe
e4f1eddb0bf4dc14
24e80523e038c9eb
32d2e5cbfae21a08
fd18e21b143c22b3
beca0be505bfd8e3
00cff2eefbf8f7de
cd1006eaf0c60511
f8e3252a1f20151c
f016e3f91d22e803
16ebfe11031125d8
1609dbf515efc00c
082c1320e00b2817
cbeff6dd06b8e3f6
1527412e210a12d0
d3f02ab50318fdff
0b021922ebfbf613
f04fdc1126f0e348
163eec2ad5fb08d9
f81d070af7debf1c
301ae82ce622191b
e8d8e92720ad3301
2ae5f8e911332dfb
e114dd38f9dbfa0c
f90f2417efff1219
f1fcf2c7d9e8ff25
14e20f0e27fff4e0
140adef80ef2be0b
0b260f1ae7072c1b
c4f5f1df02bbe4ff
15263b222a0b16d2
e228f401daf8cb0b
331ef5f5e81d0207
ccead5eefbfc1fec
37e23c1c1f0bcd01
d8f3efd91e01bd20
13181406d34c56f2
d20fd8dad8cafa28
feff0c002d0ef9fe
1138053b36cbe71e
16eff51c0e3212ee
06d6f6e034f2c417
e0eff93df51c09da
d9c3cdddfc0ad6e4
00f90434df00dfe9
e9de1406fffde0e2
fcf8130122fcf9be
e629fd08def4d210
3520fef2ea1f0bfc
cce4daf0f40625ea
3bda39151c0bce04
2a15e0caf109eb2c
fbe808fc15021ffa
f3010fecf9eae117
e31019e32e0616ee
e4db01e1fac3cf12
0304eb04db4c02fa
dae8f6ee07e2f93b
ea124b071a1bfa23
eaf6c3eaeb1709df
2309123be41e1ad0
c326fbe125fed718
31c703df00d8ff1d
f3fbe6c040c9f3de
381713e70a2d17d3
e5090ae8d8dd1f12
5206f8f2d21b21db
2516e3cceb07ec2b
f9e50dfb17fa20f1
effd08e9f7ebe217
e60d0fe7310717f1
f409fff21fe6e032
1d0f19f7fb16ebcf
d109d7ea00ded33b
1b16100d100e04ff
15edfc07f5d30fe6
0109dc030233e90a
f5e6dee9ffd39ff5
19acd6e71034fcd1
9f0bf3f9fdc4d801
ff174a42fc1f0cee
d6fefbe5041de2fe
100111321d0b35e7
d0149eea27e32919
140ceee3f206132a
f00412eb0130f211
e804132f1ae302df
f00efdef22f4e034
18101ff3f81aecd3
cc03d4ef04ddd536
1f170613171103fc
b3001eecf9f90b09
09e0fd1e071812bc
db100cee0bd98ef1
ff1a2f170df913f2
1be80141d7fc00f1
2d01122616d618c8
e7fdb9cb16f9f906
21052a0d1f331ef5
130fe8e913e6011e
0a3b1125e4384c18
ebfdf80af1d6ff01
04f50504f61df8b7
161af20312203801
560b370c0d41f5e7
de0306df23d7e9ec
18d7f21703240c04
b1041ef1f6fe080c
07e6fc1f04120bb6
d90d0dec03d789f4
fc1a2f1910ff13ee
