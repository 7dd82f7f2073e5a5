fafd2e0d0d10ee35
efab07f4f311e7d0
07e92f09eb4633ee
fbec23ff20d7e4fb
1df1431022f824f5
d81cf0d2f718fa13
1afefd24e0ff32c3
d7f614d016effef0
1c5af73bf623fdf6
d5ebfb1fe6e1ed40
30ec093f00fe42fa
0dfc17e20afee00c
ef0b2119fe17e9e0
213c29060ee8ec19
321a1cf1e31bf10b
fee4f6a74102eb24
250018fe0816fed9
e2f70a02ddd40510
1e3f140ff5dd25f3
f3edc8fdf0e7e918
fafb25fead101e01
02e3e5f8f30fe303
efe90628ed3102fe
d007c60cf9a9f8d9
00d1db1dc32746d3
17fe06fdf10aecf6
1006e104ffe223f9
d7bcf4cfc2ddfffe
1f260d2deb2f3910
c52111041802f40a
34efde2aff29e3ff
ffe4fba64106e922
250218ff071600d9
e3f60a02e0d20510
1b401310f7dc26f4
cc0aefd8111919f1
471c0c0ffc1d30d7
0a05f5e901dbda66
00f40ecf17f930eb
bcfac5d811e5c824
e807f71bfaee1419
e2e712f5e1e825ba
11132005e10ce82a
19f40aeaf408dcf3
0a1bf71bfe203e06
e0e002c02ae0d743
08e901f7ee21ecf2
04ce11ce170d18cd
3afb021d003829f2
ebe5fde329e2edf5
fdde1af7f33b23d0
cb07f1d80f1a1af2
46200b0ffa1d32da
0a06f6e903dbd563
01f410d018fb31ed
a52d000a45d1cf21
1f17103c1a37080d
d8da12eb080efdf9
f9051915dc2f1ce0
ecd50ff0f7d9b814
3923fc3605351717
faeae6e5db1207e8
e0e128410d21134a
b9edeaf10b2c030d
0c2d031ff6f22cf0
f50303f43ceee33e
c50be601da223f19
e2d30decf1e10dfb
1fecfff3ee0d02d2
0114d7f514e6e809
faf903f804f3f0dd
a328000a47d5ce1e
1d180d3d1738070d
dad813ec070ffef8
f9051817d92d1de1
d8f5000ff816001f
0b2bde1bdc04331f
f2fbffb40116d7dc
16fcc911f30f01dd
eff8e90febe8ec07
ef1f0009f2fe0ed1
bce1e5e230d8e80c
0df5fb2c051f1b08
effcf5ef46c1e4d9
12fd02182a5437f7
03f906ecbc0ffa14
01fdf10de2243edc
f423d9072ab6eed8
27ff3b19e50222bd
e3cbfbdde60403db
032a151dbae6cbfd
d8f2ff0ff716fe1f
082cdd1adc033121
f2fa03b40016d9da
16fdc80ef20f03dd
f4d5f7fe08dee712
f5d9d608ff1ce3d5
d8d9f7dd23d0fd12
1ffbfcf6fe3c11d4
d8fdcad121cbcb18
0e051609e1dcef12
dddc20dcddf8fe11
2d1df63fe10b31fb
dcfbbff5eb0c18eb
f349251b0a2034ff
e0d4fee23df10f24
f012b7fdc9ef2b2f
cd1b042305c9dbd9
e9f0042208fd08f7
f40d08dd080ce0d6
f6fe192a040a5afd
f7d5f7fe0adfe611
f7d8d606fe1ce5d4
dad7f9dd26d2fc12
1ffdfcf5fb3c13d5
1dd9d8db13dee2d9
1b16f1f3f5065bef
17c919f135de1502
1a0e3139d80f07d9
15effee8f80ec814
0fd8112af3ff4205
faf0f0e6fe31dbf3
3f23e714130215fa
bdc4fc0209aff61d
00d0de32cef63fd5
df18dee415e9fbed
f00ad708e145070f
00fe0ae912be2dfa
440b0f040b0d0e18
06faf5f0eef9e21f
352700fcfcf2d91a
1fdbdad814dfe4d8
1a17f2f2f5065cf3
1acb1af337e11503
190f2e3bd70d09d9
eaededa7ebc6c606
2104160aca092209
02eefcd5ebf10129
fb351f16f622f6ed
f0f914fa4a03f7cf
eae8f6ffe2fc22d5
c60908b64cdcce0b
1b25203a23132508
f4e8f6ea16ef01f1
e831ff16e3c90afd
ec0dfae1f9fdc7fc
0acbf2d9e313f2f5
eefbf9e101b4dfdc
0932d40d19040719
d8ff0cf4dde4f5b4
140704fae3100000
17d5132133c5b627
2823f84bd4ed33ff
f3f1eecf20dae52b
1cd1e510e21d2300
1b1cf6e3f512e10e
f905381c070b41dd
d005ebf10fe5e8dd
fb1af64c0fdef938
ea19efe219d8db21
fe33b0fdc4ec3611
edcc22bd02f4f4f0
1df7180ae927ecdb
e1f1fc2124f12cf7
1512ede2b92527c9
10ecffdb12e3dfd6
fc2b14f8f1fe1903
0ad308dff9d6dfda
0c18e718e110f3fa
a0fc0b13ffded6e3
0c0f104c04fa1ad3
191df8e2f411e10c
f804361f070b42e0
cf02ecf010e5eadb
fa1af24c11dff638
e8effb251cf2deea
f350e4fcfe20edcd
14d0130cec1900dd
18ebf050db2d08f0
e5f914e90ff30b2e
20000ce60cea08eb
fe01e8b80700021b
38040f0c070afd05
08ea0024283ab3ff
1008eb31d9592f2c
e8e10ab401c2ccf4
35190818d719f835
0de1ebe60503d9dd
e8fdf400baf91609
ee16e3cbe801e10e
0d26e31fd82238fe
e9edf9241df3dfe9
ef4fe4fbfc20f0cc
17d2130deb1802dd
19edec4fd82b09f1
f5e9e9d31ddcdc02
1f340b14dc0b1d24
04c6ff1d1309e6f4
4110e607da0f0e16
25e007ce181fe117
dee3b341c514e8f8
d8f02df0ddb2e806
050cff1bcc0bed26
ece53ffefd159f02
3402f5141d12dc1a
e6fdbaeff4010bda
161d171fec0421f5
2d240d083ecbd217
f82e0d26fd0437e9
da03f8eef205defe
0d18250be70cfced
f6e8ebd11edddc00
1d350a15db091b25
07c6fd1d120ae7f2
4014e506da0d0d16
f3f2feb03be8e6fd
1415da09f3062506
1dccffcec7d6d8c1
faff1011c60a200d
030f1cce0f1202f3
0dfc4237ee100fea
2efde9391a260415
1f00e536ed191ad4
d9be08f312ea1d05
232215ecc4e63d09
04f7fd0a0d17d913
10e1db090d255112
ebd63ac9e9fde6ec
053b1d0df02706e9
ede921ec1ddafbeb
350efbf4de15dd29
f4f202b03cebe6fb
1316da07f3052508
20ce01cec9d3dbbf
faff0f11c507200f
14ebd40919fae4e0
252113fece042ffe
0ada1f0513f3d21b
2803c2dcaad51ff3
bf1512eaff1d020a
d536072dd1061334
edfedebee8ce1001
5025d72de8fc4325
17070be92406e60e
fc0816310e202910
18f3ecf8f9e8d518
0d07e62dcd240c16
f7efffe4dfe905d9
fcf5e21a0feee72c
c6b4070319e9f90d
e018f013e42e05d0
15ecd30719fbe5de
232213ffce012f01
0cda1e0614f4d119
2805c4d9acd120f4
c4e314f40afee4e9
ef43dc20e41739e6
f4dbd1b93505fad2
0b4ecd25da023420
09e80bf0210c1216
18eb1efaf6d7fdfd
36f0fb182fc8f6e7
190cf90db31d08e9
dafafd041d01e514
d71be51a02201025
d80efcecf0e6c5ec
1e02d820ec16edf5
f61302d6fb2f11eb
08151603c02df9f1
00e8d100e8f6daf8
0a0db72e3b084e11
c6e014f50afee5e8
eb42db1ee2153be9
f6dad5b63508fcd2
074ecb22da003223
eee00efa161ddcf4
04eeeb3213e544ea
04d71d0418d6f4c3
c90217e115070d15
f2da03de15fae0ef
2bf60436eee905f9
f4c7ffc355fff715
f8e31b0a0609cd20
cd0f3aff12dd010f
fc1bfb23c71afe13
03d4d80622d7f9f2
f21eebe8c1163506
ecf215f2f5d5b1ee
3c0400f0f7f7d9f1
d9dc20dcf51cd7f6
d03bea5ae30b31fc
f0df0efb151eddf2
05efe93114e645ed
07d81d061ad7f7c3
c9ff19e215080c16
07fbd6010c2bdfef
16ed031fe72d471b
d4f21b0f10bbdb09
0240d93201080003
0ad70cf8f2f2ed16
fd52d72fcdea2327
f6f320e119e621b9
f902d528e9e2f5eb
00dcd0dc0d0de7c5
06fdf8f2e00ad8d9
ceedeff4010b0a0b
2b0e102aeaee4206
fe1c04170af8e601
cdfdc2f5f6100844
f0b6fce02debfc30
fa05fa23d11f4805
07fbd6ff0a2cdfed
17ee021fe52b461f
d4ef1a1014bcda07
ff40d72f01080003
e6021df319caf9fc
0f220134d9df05e4
01ed04da0703e208
0df818280002d1d9
3de8043e37e2ffda
170efb1b02dff812
bdbbffddfe01ec14
00f6001ed14a02c4
fada21eb2604cbf4
01ff020edae75423
29fbfa0ee4e7d9bd
1130f9fbf7ef0d2f
eeee2422270c0fd5
19fbe126f21f521d
00e137d03a000ffb
f12f06320f062714
e6001df51bccf9fc
0d23ff34dbdd07e4
02ed06da0703e206
0df916290002d3d7
c90f13d42a44d90e
f9eefbe8c4373b10
24e7d81d2d1715c9
0c1c1e4403f4fa2a
f2c4f9140aede8c4
f9f8f81be5011feb
1cae12e1ebf4c902
0b1ae81fdef71ef2
f4de381d1b08f4f6
1828fd29e339024c
29e909d4f0f01a20
ed23ee2ff22b0a03
e40203061701f321
4528f134e5e30c17
01040f0e1ae001ea
f4eec213fdf934f1
c80c15d52646d90b
faedfce7c1343a13
25e9d61b2c1917ca
0a1d1a4504f4f82a
13d307dcd7ecbe07
f22bfd27dce61922
09d50bca4f11dded
1a38daf6fbdef3db
42dada0e08e9def8
f21bfbfce4f4ea35
02f62e0ffddbedc7
21e7e20abd02fbf7
d6ca0cf608f4e0d5
24f61513f902f5f9
ee15dce81608d9ed
091bd752c3f001d0
f9e92be12bff26c2
1f0f0720171f4822
0c0c3ef618d8db23
fb1502def7010409
16d409dcd8eabe04
f02afb27dde41723
0bd60ecb4e16deeb
1739daf4fddef5da
36092ff6fce51d0f
fc03ede1fefe1720
04d508d5ef21100d
025c0e081217311b
26e744fd190702dc
3108e930efe51df5
17dad5d134daccf2
f824030102c922e6
01f00e182810ff06
1613de2bcd203215
30e9e9121013f0e0
ec051722d8e4f420
0c0000d008ddd4fd
270ecd17f70b0a04
b0fcfdc34bdcf9ed
3a14caddd611033b
350c30f8fde51d11
fb03efe0fefe1621
06d50ad6ed200f0d
fd5c0d091118301d
ee04fbf918e0f7f6
122d060af6fd1d1b
22ef36ed300201f4
f12edc1e2f040032
f2e0c4d03d03f80b
f400eff1bcf51936
fae0f722e8e8fffd
e63afd17e711f72a
11fbffcd28e7d022
d136f00def190c0f
1b032adf1709c6fb
2404b7032ae032e7
d60624f7f423f810
0138e719ee18f017
f2f7430a4e13c2c8
32f53f25d2eede0d
ee04fbf81ae1f7f5
102e050af6fc1c1c
23f137f0300401f5
ee2dda1c2f06fd32
19f4effe4814fcdb
f3311e1ee936f823
e7d2ece907f8dc31
f927f53c12ea5c24
041024c71c1ffaf3
f22cfde0d0effaf5
05db0216080dd9dd
deffcdf7d71a0d0d
47ed16f63535e8e0
2323f905e6e903f5
db2436f0f8d008cc
3152fd0d0106fe01
e8f44408f4dcfbde
f80ee433d91ade1e
16140d0fea04ca04
2317fd33cdee14f9
1af5effd4618fedb
f0301c20e634f622
e9d1eee807f8d92f
f727f23b13eb5a29
feda13e1642bfd05
001ae20bcf14df0e
052b2018f4f5e7f0
f4f6cf221229f313
ebf8fefc2612df11
ef1003fc0e27e1f3
10e9e9190003c6e4
1e05fef6f60a282e
0ed21ed722f7e9ef
df10da45ece706fc
efdae81801ff02f1
ed35f1f3bb0bf8f0
24edf1b9f307f3d2
1e0af72700ea3c01
e68724d50427e1e4
06dfc7edbffe104c
00da14e26230fd05
ff1ae109ce12de0c
032b1f1af5f5e8ef
f5f5cd20102af212
00ee3cb93af3f2f8
24daf703d9f8134a
0be21dd610f0def4
0e16f80cc6dd48ed
09ae130efcf5020e
e03cf21ae6e5f82a
201ce719f10e0bde
fa04e106e808fbd8
31ca25201406cde1
fd32072b1dd70afe
0de1e4f91925f3ea
362002f7af24143d
fad50bc710f11eea
020ae526e4de0bdc
02011bf6e9bddee7
06dbcee6f100f325
01ee40bc3af6f2f7
26dcf703daf60f4b
0de21fd811f1dff2
0d17f80cc8da49f1
00fb2812361ef600
f635d80af70950ea
f6e109020a12efff
4d0f00f903f824fc
25b6f20b2c0f0114
1427e80ce004da3e
0faaffd5f0f6e3e0
e8dc14dd082e1023
ffe529100bf3f5ca
230dc818ecef280a
1a0e08d61b2446ff
0be90235efe03e10
f1f92c0b13d2e5d9
d525f31dd709df0c
45f9fe0210070ce7
0208d752c6e3111e
00fb27143421f6ff
f335d807f60851ee
f7e109020913effe
4c1300f904f825fe
e1f916ec040fc6e1
f40ff501fcd00717
d315f8fbe5db1cd9
0524ff25fad5fe3e
0f030514083b1e06
1704e215d0f84709
2ec6fae63d25d6f0
e830e611f3fb0912
30172bed0eb141d9
e128ea250cd2fa0b
20cc0ff231dacb00
1c06030dfcf1061b
fb184c094ed21af8
eb250906daf2ff06
08c81d082b1acb1a
1726e3fc02272719
e1f717ed0410c7de
f30ef501fed00617
d213f8fbe7da1eda
0324fd25fdd4fb3e
111aec16f9d1121e
0c06dd27c3041429
1cde34cd3bfcddea
040bf30e0804392a
dde5423431fe0e0a
0c290cf90ef627dc
37041af7f91616e7
fb3fe8fae7fc05f4
f4113e1ffc22f1ce
0df0f804f5b50529
fdfe14e1fb09ebf0
e564ec04b1e8ed3a
f2d805d649cc07fe
e9171ffb01fe0c25
fee906de220900cd
d20fec3b1bef21fa
101beb15fcd0101f
0c06db26c301122a
1ee037d03bffdfe8
040bf30e0805372d
39bc04063ffaf9e2
0e12ff04ee1324dd
eec221ef0828f3f2
ce1ff2f1f0ed1a07
f5f14df11a0cb9bc
1c0ff0f6fef70140
eb080be0ebcb0add
043e101ac4e71fef
e5de141c2635f903
f4fddc3cef0afe43
1b0ee4f72fff16bb
fee3eae60bfdfd0f
fadb530f09f20306
c5c8e60bf2d9ee10
0cbb14e9fe1907e8
ef0f102ee10e14cf
3cc003063ffefae1
0d13ff04ed1225df
f1c122f00628f4f1
cc1df3f0f1ec1a08
06ddcdff0a382a07
0110eddef20c2459
00dafdd2fcf01bbc
02f906f5e3fe2bfe
e7e912180011e2f6
ee09f1f7efb7f8d9
f5dd00d8330eeadf
dfe2fa13de042035
1a002ad224e8e112
f317bc52e7e6f52e
facd460b1efdfc0b
c618e9cbdc49d92b
ece02af7e33bf5fe
eff4d50614f60ceb
04e705f411f4e9e2
ec30ec04c0f10d23
08ddcdfc07392909
0010efddf10b1f5b
02daffd1fdf01fbe
02f907f5e3fd2b01
ecd7ead80f2540b4
f817df0fda242338
12d7f411fef5d200
e1fe2314ace50ae7
2dfb02c61023f6eb
e2d5d0f8c2e50021
02f4202efa0410d9
0c2eec0ec5c3ecdb
09f91ff02b0313b6
ed19e1e8f80920e9
fad4170de31edbd2
f12ab901e605e337
21e70de01d01c42f
1824de12ff022df4
f90f0cf5eb021bef
fe0fdcf613170f2e
eed6ecd70d2544b7
f717de0ed822203a
14d8f311fff5d2fe
e1fc2216aee10be7
10cd2cf519f4f9cb
ece6cf12fdde06ed
0fba3cd22bf6f2fc
e0231513faf5ea4b
04fad5051726d8dd
e1f2f6f8f116fe41
1fd40a2afb1615d7
0bd7e91e04d60bf1
d400cdfe3508d8f4
1ada03f8bcede916
07d240d7121d1714
f32ec3fefa2923d6
4ce7221100f50cc3
072a0015e0ea2c09
fae63e252a08f3d8
f416ea191fe9f301
13ce2df81af6fccb
ede5ce0ffede07ed
12bb3fd52bf9f2fb
de211414faf4e649
0fd83bffd90e000f
d132e2e7b629371b
ded808c31d0fe5fd
08f2e81fd8071955
fc1c0f101941f140
07fedfe4f816cd5b
d0d415e10c31ffd7
df34ec33f3d3d316
26f4fa0a3b0b30cb
e6f7f5fbd9082704
25e826f62409e8fe
dc27f901def8fa12
0adbe902e509fae3
e401e0f927141524
0cf5271f0dfb06fd
04f2ef0efac914f5
11d93b02d90cff0f
cf30e3e6b425351e
e0d70bc41c10e5fc
09f2e71ed8051456
2be8daeaf1e3f5c9
0707c5eadf34dc03
13f43ce3fbf700ee
252de5eddc07fd2a
3029f4310bf406fa
0204fa09c6f52c1b
0d0d0a15ee0a11d3
d20cd3f8c7f1f708
dbb92f02f70e0bfe
ec40e518ec0014f7
33ea21cf15180af5
d7dac807fbe7fe2e
03addecf253ee7f1
0e341213d5da1ffe
da0b1808022f06b8
d4edd9ea07cb1af8
2ceadbe8f2e3f8c8
0607c7e7dd32dc01
14f53de6fbf701ee
222fe6ecdc05fb2a
c711fc1afcbbe627
fe1609e712bffc25
03d401d4fff008da
ed2e000e09e4e3fb
1bea24000f3c15f2
cafcd9fbee1d0c13
222a1c11170b1a05
f804cde8fae710c5
12db10fa29e317d9
ed0bd41ce6d42634
08cff4fde015fbbc
c21dd206d7df3a1d
d6e71d1e4c1ee8f3
06f2bef8dd0bfe39
ffcd05d90c2d0acd
c3fd0220defceb17
c60efb1affbbe425
fd160ae716c0fa25
05d504d400f00ada
eb2dff0e0be4e3fa
02eafe2146e60a0a
c531dc33e8f30130
fef2f4f6e92717f1
e9551403e7d9d411
18ee3c1f0c1812d9
f318ec1319031029
120ce4120cda0306
0414dae8ecd62c0f
1e01fab9e52caff2
0ad2d3e3d7fa1125
032c2314fbfc05f5
241be714c6f1c5f9
24e345f0171215c0
0404e6f7f5efeb13
390b01fdfa31c5e1
f348d1f3d90e0607
03eafc2047ea0a0a
c32ed931e9f1ff30
fff2f5f6e72618f2
e5531404e9d7d30f
27cb4acff612c8b5
0cfa0d06cae8e016
fef21304f6370ef1
0d26f0e9d0ce143d
1a1c1bdb22211110
171902ff19cac7ea
fbf916ea07f4e4e2
02ebf8ef16fdf62c
5fff31062e1efaeb
dff8f409fedd2646
13d60f15d825f2e4
fd17f6061722e006
2f02070939f611e4
011cf402a10b1af5
0bdb140e1ed802da
e91ec7dd00fbfec9
2acd4cd3f512ccb2
0cfa0d06cce5df14
fef21205f3360ff2
0b27f1e8d3cc113e
14ed37084d300f00
f916f7eef1eedd04
fd0305b5121c00ed
4700f500e7cdf706
d3e4f5d620f4dedf
be14daccd0e5d523
47ec4115130900d8
1418f6dff0362be7
21c9f81f032a11d8
cf0fcbe7100a412c
2f0e0ded0615f6f7
0dfee91c1bcded0b
40dcf7e1fc1727fc
ed0404e4021c0a23
fade46060b13f4f2
e1dbf009fbf2f042
15ef370a4a340f01
f816f8edf1eddd02
fd0309b6111d01ed
4704f5ffe9ccf706
18b139ebc9faffc6
1214ede1ed23ff07
08103711081705fc
faaec6d9f7dbf724
2f16fd0b06261bba
cef90901f2de08f3
04ff23fa16cd01f9
0419d511decce919
0b12e2daeb12fee3
28330cf6edee1a14
48d25c073c09dff5
fa0d181106ede013
2cc732342a05dc08
ea17f524dbe8fe0a
25efe8fa292d04f7
0516f0f815dfdb31
1cb23aeecaf702c6
1115eee0eb22fe07
07103614061805fc
feaec9d6f9daf524
01e42118dd16d0e2
d0f3c4c6ebeafb35
fdfaf2f7d830ebfb
ed04f40feb10d40b
0c092301fb2b1818
041dfacfc5f50700
d81e02e631ddf5e9
c219e3fce8e31705
39112a0f432847ea
fb3b090ad7edc210
34da18f4f534cbff
d43013e91acde43d
f3d94e08ec17f2f0
fcdc0917cb050929
0b0019f222f403dc
ee18da122413fc21
03e41f19dc14d1e0
d1f1c7c3ece9f835
fefaf2f6d62eecfa
ec03f30eea0fd409
41ef02fa1e0e10fb
0f020ef8ccf63f13
07daf7f0eaf715e3
dafe0501de321426
fafd27e82526f2c4
f71fe20ed2c6f624
1b011df90f1c1b06
f71a1c090af3ef23
09db14351bea0d0a
eb04e50ddefa241f
fe2af8161138f7e5
e2e0c09d48bcf5f2
24d141e411f556f6
f407d4e1f4c2da44
18d821eaf4fff81b
ef04dcfb1deb1119
42f303fa1d0f10fc
0f020ff9ccf33e16
09dbf8f0ebf616e4
dafc0501db301227
280efde7da1f0cd1
0019e9c009c40717
35df3b1b04ee0100
e3f232db0ddcfd01
3bf8e4fbecfdd9ef
c620ccfd1113f00a
efee35cbfaef0bd9
0d36fb08bbba0d11
e6e6101d0a4802ed
dff5f0f0d10eed19
01ee0dfd391407d7
cbfd181aefd6f14a
ebfc6122242ff2f5
def3fbe80212ecf4
09f323cff6f9ff02
01f5c8e2d9f4c40a
2810fee7d81d0fd2
fe19ecbf0cc40618
36e2391e05ee0100
e3f134de0fddfd00
090825f0f73c2415
0e13f829e9beda0b
faf5320fe5d7e7d8
d7ec08d5d4d5082c
49300bc5eafbf6d1
c42ef5deebdd1aff
eedd0bf724e320d2
f91fb9e423ba2b15
2d052430da03ce08
21f900d3ea09f7fd
15fe0a0419f122e1
c122e60ceff7e606
12ddf201f2fa09d7
e6f6e6e4df06d0ff
00ff1a13255727e0
f41ff313dfd5ff1d
090926f2f43b2316
0d13f528edbdda09
faf53112e8d5e9d7
d9ea0ad6d7d2062d
070f2c3c01041903
c125ede9f90a06d5
660c18e6171ce70c
faebc609f2eb1627
cdfe15fdf2e2f9c1
db020619050ad9e1
f5e011061a3503b3
e428dff30feffb20
f605131d363a1df9
1246f8f008f5f105
0b1c1dfb07233bc9
db0ef90401ba073b
231feef338220220
cff2f003f103c959
16eb18171208ec09
fe25f1d530e9110d
0610293f00041804
bf22eee8f80a08d6
66121ae7161de60b
fbebc606f3ea1428
1d0c06fa29e921c7
02e4e41825b007ee
e80d0006f82d2e0c
e023dec5e5fb0015
fbf0fedb1ee1ecea
fe30ea11f7f6f013
e6df4414114b01cd
b3f818f4e0b5d3f2
0bde06f807240009
e509f9fffbe8e536
fa0c22f224f6ece1
d011fcf0cae80e30
021f1a11e5d203d4
a5e9c9cb1209fa16
36d81c2efb362dee
fb03f9ea30fb10e1
1c0e06fa2aeb24c9
04e4e31729b208ee
e70c0006f52c2d0e
de22e1c4e6f9ff15
2ef01505d3f638dc
f3eac618d9d9e932
36183dfc062111e6
d816fa2f0f0be11b
01e53100fc42e80e
df17d9f8e4edd303
04e203522223fa17
00dc0aecf1ec0e14
02f2fffa0d27010e
18f00f1aebe9c911
24d2f6dceb0eecc3
fc06e6ade9e51023
2715fa07ea0adb06
d3f1c3fad6e1ff59
d7e11a150a07210c
b90d14b91b17f202
2ff21506d4f43adf
f4e9c515dbd7e631
341b3dff042112e7
d714f72f0e0ce019
1009fa03264e0fee
e2179cfc0ebecb20
cc191b0524ed0ee4
bae9eaf916f2f806
48db022af02920c7
c8fc0b2cf5cbf2f4
2f080f36f51ffc0d
f23004eef5de0b06
21f502f202041101
000abefee6fded01
411627eb06e0f2eb
00f8fd0f0ae61c02
edebff53190900e7
df2dfebb05f1bb0b
d812da03ed01f4d6
ff03bd13eafffb3d
0f0afa02225010ef
e1159cf712bfca1d
cb161a0625ef0fe5
bbe5eaf817f3f706
2bc8350b09db01ea
f01708d1c4f10742
26fe2f2aff2803db
d4f7e7db0201fbf2
2e0916ea0d12251b
c008c2e409f0d8fb
11e0e8e6140e00e2
c5dccbef0ad3f30b
f2081a0c071833c4
e21c0efed523d732
23e7f414e2270018
edcc021212d509e1
e1d9f033e7311dbb
f2de02c72ff2f508
ebf342d80b40feee
1eeffe1ddcec1807
2eca340e0bdb02ea
ef160ad2c5ee0342
26002c2cfd2805dc
d5f5e9da0201fcf2
fb02122ee20e1322
e818ed00ecdcda09
3306fb09041e3403
df12eb12fae5d119
f11c29ee474419ef
9df2d0bd03daf40e
33f4e3171d09fef1
3e02d11345d9fd2a
1b0a4c0cfb2c2c1f
2345f3e8fecbec34
1dfcfe020af217ea
f2eafac60c310641
20d9e5f1f027dbf6
d5fefb14edfd050f
211b1807fa0fddf4
f3f0f8ceeb13f328
fb02102fe10c1123
e716edffeddbd907
3209fb08021e3406
de11ea11fbe5d016
2ddcefe5e0271cdf
e6ebdeefeee1e357
05062014240c1cd7
dfef13f4e1eec9fd
2f20e8ff223e1eff
0003f006defa0303
fcde132cd5041102
fd9b02e11fd5e421
27eb45322642d828
b4e2f3f70aef1909
00c006100104fec7
0205ef02162a121f
42fa181522213df3
1e0bfa0b2c050be8
05fc3b12f6fd2005
e42bf0df0bd2f514
2fdef1e4de251de0
e7eadfedf0e0df55
05061f16240e1ed9
e0ed14f5e2ecc9fa
201401f6eb01fffc
b704fee50f0703fa
1aeaddfc082411ec
1514e8c618e9d71a
16f7dc28fdf247e5
dbf8f3e1b8dc2320
1a02ecf9fddf3a06
160432e51bf2f3d7
14f51c270b1b280e
f725dee00ceeec24
050f20fe07440ef8
de05f5e4fb09fe21
3000012f0a08efc3
edd1bb25ff1a1503
0c0f1512f4451ef7
bdfdf3fb14cc1d29
382c1015062721f0
d4f0d7ed24ede310
3af90ef9d8011d03
cc0c36bf0feedc25
ee1226420605d4fb
0e08190ce3d7ea1a
fdf30014003302fc
300bd8f4d1c7ec2b
23dbd61e0925140a
ddddf70c18f1e908
08ff48e31415ff0c
ade8e6e8e5e1fb33
37000e07f8102e25
e006b0d506f6e0f9
c2e7d7dcd1d9f6e0
ecf1eacffff4ee2a
352f0f15042722f2
d5eed8eb25efe30e
3afc0efad8ff1d05
cb093ac210efda23
2d133cf2e518ede3
e1ff03c10acdc619
18fd223ef22106e7
e2fffddf10dadb32
060405dbf91808cf
def3fae8f60f03e8
08e21c2107f4e5ee
f101fd24f008bef3
f51cdeff104d3052
14eedcebf9e3fee1
29ef1613c8d013f5
0cf415ef18e1e601
36ff0e15f1f41ed2
b217f4c6f2d30202
01123efa484501ab
f9f121f11afcea02
2c153df5e416eee2
e1fd07c10dcdc516
18fe1f3ff12007e7
e2fdffdf12dbd930
4318fa20f80c3bd8
0fd5f1bfe7e81a01
f2dc58dafc1dfff6
dc04f1e503d105d4
eee7e102014c1c08
e300e9e32926e31f
f4e820420b24ff11
0f0a15d2e3c0d312
1c303efbee1b06d9
e3f4e409f7ec23f4
07ff1527e5ff1a07
14df14fb17ede019
2de3cb22ed0f06de
c6c80414e710d711
3acf11e8f60239de
c1daf1e011f6eb13
411cf820f70c3ddc
11d5f5bee8e71a03
f4db5adefa1d00f6
dc02f2e505d207d5
28fb12ff0b180d07
fcf4bddcedeee646
fafd0a3ac50a16c9
ff1828fd22d90e0b
04e6def6e7ef2efd
ea0a1b0312dff725
2a0c2504f21b15c1
d3f0f800f7ccf905
2914f31feeec1a00
ee16bfe20ccdddec
ecf7191b11f9cd02
dcf30cf92de5cb12
df35181a401a201b
c1e7dbcc0e1310e7
252add1de2fef214
e600e1fec6aca402
28fd120009190d08
fdf4bfd8eeede245
fafd073ac50719cb
fe1828ff24db0d0c
02fd2d010aebf702
fa17ebe7200c0c08
0c3afd231c1d2927
d1de18013fe81ced
321a2e1a21fa1ae4
16190d03f316ffe9
37120621081703f8
d707e6e20bd40ef5
111b0d1cd6ff0b09
deedca0232bef72a
0ced1c38ea0220e3
050221eee5b9cb05
221ad60a2e25220f
38290dd5edf1ce39
00f00b02d9002ae3
a6dbe70224bbc036
03fd2d040cecf702
f817ece6200e0b09
093bfb221b1e2729
d3db180340eb1def
2100f21c0142ffea
dbfe06d111d8d218
062bf9f909faf106
e801feedc1bfc4ec
33f2101cf5182d13
ae03f9d409cfef1e
181a3d0ff7f614f7
0ad5f7e807f7c60e
06ffdc061223ffea
fa03f7b31dc6fd02
f2fe15fef7420bd0
35e5baeef401ec22
230be1cfd7bf0b06
fa22d2fb1fe1def6
1b32de33cdf12720
cd14edfc0a262615
2102f01cfe4200ea
dbfc08d113d9d116
032bfaf909faf105
e800ffedc4bcc5e9
091f0719f34718c1
0e17e6ce0ce0ec0a
43d2ef13dafbe816
fc02feecfef8e10b
222ef227f52347ee
f4fac9f8d4de0516
e01f032a2f202702
11d8f9bce60f1d23
2112e2e0e0f017f2
ece82ed908f3def2
1e01ffded5073ee1
bfd50dd42ef3ebe4
f60e2cfc0b3c1e0d
ec13d5151bcb0621
19dd16010ed62703
c8f1e4cb38ec11d6
071f061af0471bc3
0d17e9cd0de0eb09
46d6ee12dbf9e715
fc02ffecfff8e009
2710f41b340712f3
dbfb0cfa04d1dc0b
fded4523d2324604
b9f8ece40515deed
0ed7fe021c1b3434
22f9f5cc3ce217f4
fd451d08fdf4ecee
4ae8273b24c7f208
3735e427ec213018
eaf3cfc81bc30020
210a100001f931f6
ff13f9e501f3ec2a
0206db11eafff7f9
d406f5e7fae4eb25
4e251216dfeff716
f50104def403e835
2612f31a330a12f3
dbf90cfb06d1dc09
feed4327cf304608
b9f4eee30415dfec
fd2debfcfd04042b
eef4ceef13e0bb2f
2cc11304ebeb370c
15f0eaed18e7be3a
442ef31bf2311ae3
dbf2f4def4f31507
49190913de062504
061118fd07e9000b
e310ff47ed0cea12
11c8feec18fb0cf0
d31ce70b09303902
e5e1f3cd1fd5f117
eed1d606e010e71c
c530cd08d6fb1d17
2f2d022e142741f4
cdefeaf6210dd8fa
fb2cebfbfd04022b
eff3cfed14e1b92b
2fc31305ece9360f
16f2ebec19e8bb37
24e62f1902e5090b
f4f144072cf2d100
45140a4dec3b2c09
dff920c51408f7eb
eb0204e4db272d0e
1308c5dbe9d3f31b
d1ea0e1e2112dc38
dd1de8081ad909fd
111edf1d18ea15eb
fadee2ee12f5c017
f4fdfc35f053eb1f
badfec072bf7f709
1f10da03ec1e2e00
e2d8f2fa22fedb05
f525f523000c11ba
d5d3e7f7fc1fda31
25e82d1b04e6080c
f5f0430a2df4d1fd
4418064de93a2c0b
e0f723c71309f8ea
181c153c03ec1bd1
d0e5efe600ec09e5
29010a34d6fa061b
0e2bf8e1fd01e2cf
e9200944c5201d04
e6ec07faf4dfe40a
1e2ef11f2258eae5
1817fefc3ef1e703
1d26f3f0eb06ff2f
f435f215ecacf119
101f1906e11c290c
dec8eedd3b0cc422
f426e506f4ccfedb
fbcbf8dc0ff4b2ea
2101e11e11331ed4
da2cfb17f90d0200
161d123d04ec1ed2
d1e2f1e501ec0be5
29030735d6f7051b
0c2cfae1fd01e4cd
dffcfc16fe1ef6f0
c9c5150f1421b20c
05f7f01b15031500
fe051e20e595cc1c
1c14f01bc1320b28
fd06daed050cd51f
07042103f847ea12
01f51fed230dff20
f619f311dbf80601
e7f416e216d1b3e4
3818e54ff83913dc
dcdfd9e007e401d3
30201735e8c4fb1e
03f412f0062000df
111c2b3306f725d0
f00dd90c23e7e610
dffafb16fc1ef7f0
cdc214101222b108
05f7ef1a15041501
fe051c21eb93ca1a
1c2de5e9f70f38f1
ddebf4042ad22023
06142503fe373f1a
fa281ced0f0af6ff
1ff8f122ece72407
f0ee18b41f06d41f
01410730f40c060e
401afbd02b04cef4
3d3a1f1dd9e70fd5
dea1e9fbdee7dc1b
1409e901f708fa11
0e2ff6c204fce620
e5180f13fb340a34
d526e30a1df0c4e1
340fee051e14fb04
f5e820ea29c724f2
1a2fe7e7f70f38f4
dfe9f4032cd41e25
05142504fb373e1d
f8271dee0f0bf6ff
011c08312f04192f
fd204ccefbce0cff
0f3002ead60c0afc
f200df05dce1d0e7
190e1133052242ec
fdd4edf11ad6c40a
152ffef9e301f6ff
dff721e040f9091e
1612074ea6e03801
c6fd0f002bdcdff3
dbe8eb08ea05ff01
e7cde8f60dd0eb07
16d4ea070bf0fbc8
cafcced4f8f517fe
bf24fdfb0afa1420
e1d303e22504c7ea
001c05312f061730
fb204fd2fece0c00
0c3103ead50a0afc
f2ffdf03dedfd1e5
f4ed0a0debe5f9fe
01fdf6010c03db19
4a0e1cfc1a29ea09
fefe2af51fe7c0f4
cc14fa3af8fa1e08
0ccb31cb43f8e907
feedcf19f913ec10
e9b0d50940fee617
e30a10f6ee2c2602
db18fc282bedd7f0
003bfb0fbf090704
ff0be4f0ebdbf3e6
0821214c122e01dd
d3fbfae8f42cd518
3021d52dfcf91838
b3e715c2fdcdddfd
f5ec090dede4f9fd
01fdf6010c04d917
4a121cfe182ae908
fefe2bf720e8c1f1
f0fb1a0bf71b4b12
cdced7171beeeb29
ef3d013acbe63201
e5fb17cfee14c1d2
1b2e0332f9ea2f0d
e82f0d102bf00220
16fdfb2fed1ee013
030042001dcfcf04
f72cec06de13eaf5
f1fb03f908d0270e
ff03f32c16f725eb
07c9edea40101fe4
1728f6ecfbf509f8
ede91ee72af4ba32
0707251d2b332b4a
de0dfbd70fe30adf
f0fa190cf51a4a15
cfcbd6151cefe928
ec3cfe3acce33103
e5f91ad0ed13c3cf
fa1e3d40c3e61d1c
e810efdf30dbe607
0a360efaf2102010
f0cc3bd80ff8cc34
c852f11de922d31e
02dd1fdf3018f9ec
f5030c11050d16ea
ef05dad2f9d2e7e8
1b02b5ded90ef123
09ebd7e0efb3ca1c
251ef313091c33d5
d9fb0df20814d80e
1813ef1fe9152120
d63fefe8391009e4
231ed7eb00eff80e
03fa04fcef08e2f6
f81e3a43c5e31c1e
e70ff1de32dee506
07370efbf1102012
f3cb3ddb10f9c931
0212e118d7d71102
edd528daf410fd12
ff21041ef8124e24
edd8f5f423e3dede
ff34d107b5450c24
030815d5fefcb8ed
16370805f4f8fa02
0a19f21513d02dd8
200d222001bd4205
0720ecd7fddde2e9
18d4fcf7d23d38e1
12e7f1c01617030e
3037e5150b0c2ee1
c7c624f207eb0b22
18e91a00e8120d04
2ae00fea20fc26f3
0112df17d9d51103
efd42adcf410fc11
fd21021ef7114c28
efd7f6f324e5e0dd
1b45f21ee3fdf113
130c0a27f7fc06fd
1036c91c0ecce70d
06fa0ee3f6c612f9
f8d70137f50a2bf5
04d430d54bf5d5fe
000de912e21c15f0
cfe70bde511904e6
fdf6092dc70a2f08
e3ecee2b08e1fae1
15402407ee0c3026
fe1119121bf8c328
ffe0e3320df61e11
d4d5edeedade0ad6
08632331f6203dfe
0616fef22800dd19
1746f11de3fcf012
120d0827f8fb06fe
0d37c71911cde60c
07fb0fe4f9c513fa
1adb02171509ee31
2e380debed042c04
0d33cde4a800fa07
05b6f3ea0b0701e6
44fbe818f2f83e16
fdccefdf13c7ec0b
f216190212190411
d0d1ecdbf5bcbdf3
1b0bd7020b240446
f9e609e62efe0327
091ef91ef2f836fd
080d20d32117d30e
03f715f5e10a1eef
f0f30fda5eece4e5
003ef5220ce546fa
12d616f32f16fe08
1cdc0117140aec30
2b3b0eebec032b06
0a33cfe1a8fcfa06
09b6f4ea0b0703e6
2726f5501400180f
e9bc07c354b50101
08f322fd2b381914
03e134cc16040d26
041005dff3e4101d
eddfef0713070cfd
1b04ae2819ef2d07
090655110cebd6ec
0409130ae6ec1613
fc1a0ce51ffb06ee
f138fce8cef00dfd
fad104f108e8f9e2
1e493808e00e0d21
080ae0d82afec81f
d9eff423bade1112
e9f523ecf9d9cafd
2528f15014011810
edbb0ac357ba0101
09f322ff283a1815
04e236cf16050b27
ec08eb21e3ea33f2
23e31ee70ddff604
020c210cfa142d0d
c1d1ffc6e902e3d8
2b05d4fafae5fd07
14ecf2ee150ff7dd
224ed116aaedf0ee
eaf419e20bf0bbd6
08d8eaf0d82d203e
c6d423080ecf170c
05130808c91af7c2
1306d4d438e3f3e9
0c36300cf7e8280e
0a132bf102d609fd
c848ee2305c3181c
f70f17f100f9e0ff
ec07ea20e4e934f5
24e51fe80fdff603
010c210df9142c10
c4ce02c6e901e5d6
0a18e93a1b231144
c3fe16051204eb15
0c1af92b18012311
3dce22eb4102012e
e9ff06fcdd2df7e1
fa172611ffeafef2
0523ed14d7103b03
0ce4242a240ff0cd
e406fee2caf0db28
1ae50bc2fc29cdfb
f01b014ce32c0e0c
bed5f8e9fa020aff
121f0716de010ff4
050a07c7080effd4
f72028180bf529f9
b1e128154df1bada
0918e63919240d44
c3fb15061205ea14
0a1bf72a18032213
3fd123ec4105fe2e
e90ed702e500201e
02eaf3d2f7fbcfca
c1f8002eea13d6f0
d3d4ee0afa23d5f8
f822ea1c4afd1520
d7d2e9fa06eef2de
ea0d0721c9f32f23
0ae455da21e2e2f4
0a35c00ae1020efc
f4d60a1628e7001d
2835fa12fdeff340
db3a0eed16d40133
daf0dc07f50c0818
bddaf8da3c1cf807
050f2022caf823df
1ef40c1036fbe1dc
e80cd7ffe5fe1e20
03eaf6d2f7fbd1c8
c2f5fd2ee912d7ee
d6d2ed09f923d5f6
da1de00cd207e042
e92522f42cee0c26
01ef03070401e949
e8fc30ea131bbedb
092ad817f90146f4
1abc0c1033e9fbf2
0e33f4feedc2051b
13e021dbf609f621
3807d201e81c261b
36d3f9dd2a09eaca
1a1111dad8332aeb
edfcf2ed2007c929
0ff70c1a270414f4
20d2f1b528b813f8
0a27fb15ffef2326
f4f40fde17200fed
d91be00bd205dd40
e72422f62cf00a26
02ef02070401e548
e8fa31ed111cc0d8
ec08e4e9f81ce5ff
13f31b01050fdb12
0d34edf016fa361c
23fef2c0fbfafab9
09caab25f60940d8
e2fcebfc032cfa11
1950d643b4f92701
d8c8e8fbc2e1e311
fe13e7eff0dd1235
faf3ffef2216e7e0
dd15d216d72516fe
13d404db20fdeee3
f713f31df1fbf11d
fa08d8e731f11ddf
f6381408c2160907
d6f53502480108e1
ec07e5e7f71be5fe
13f41b03050fda10
0b35edef16fb351f
2300f5bffcfafdb9
db18d31adee6f12c
f4d01dff2615ebf8
d90bef3f0ffc2313
0ee72fdf33e2eec5
11230a00d0dc0f04
4802ef30f1e309e9
ec11f1ecd00719c4
c1d4e7d6e417e4f3
32051023e3fb0ce5
19d108e914cf2ceb
1e03cd0905f10523
ccb736e618c5dbec
05211406d7061c0c
fc0e0b0c2d08b9df
fcdfdd4a0a040ffc
13eb0b121f2801de
da16d217e0e4ef2b
f6d01d012417ebf7
d809ec3e0ffd2215
0fe831e234e5f1c4
e710ca0ddee02cfb
e2f91f0d1c0a1841
e12b2a1fded91bf5
dbecfdf91e03d5c8
e22ab125eecf0321
04dbd1bcfbdadac8
13080510eff4de2c
13192ef417f5f901
f7fbd6f1ecf40524
29f0e01314d2e7d3
efecf216c8190012
06d71ff2fb0df9f7
0b2d0422c42905f8
ebe8e0110cf8ee0b
1d5ce60521d2142e
ee0557e21cdfd6fb
e70ec90ae0df2cfd
e3f81e0e1c0b1542
df292821e0d81bf6
dceafef91e05d8c5
1512c20cef010221
ccccfee2f3cf1614
f9eec308d6ebd70b
14be2df2ff04abf6
ec27090f13ed24fa
0ad0daf0f3e7e201
e825e8fdc4ee004e
fe11050a130939f5
f41cf62503dc1f2f
150613353bfcddc9
0f0fb2e8ea091305
0bfd0df7f727f9d0
f41deb2bcacf0407
0102eed311d5051c
151d2202b922301c
04f518b81f05d711
1413c108ef000021
cfca00e1f5cf1516
faeec305d7e9d708
18bf2ef4ff04acf2
fe1eee15d1cd3d13
e6de26e55debeae3
154ab10e0dfc07ff
def70911143602e2
f20b15f4dff0f0e1
0bef1502fd13e9e4
d405a82ccf0b0ce9
04010d08ef23f1eb
00fb170acddae519
13c306c228f9d8c8
dff3fa28fb2ee213
f7e3f501e2db1a17
f025cd03d3263d00
faf3f301db0eefeb
11330c19020d0706
1515170636f7e1a3
fd1eed14d4ca3c16
e8dd27e75ef0ece2
114bb00a0dfc07ff
def50812113703e2
e20ef8d60af00a12
d7f930ef36fbeaf7
0126ec3bad02fd0c
e9f8eae90e1f10e2
05220b19f2022dd1
12fd1bec461df8d0
290fdae4eeff3609
0bd21742c7e9ed01
f41cfc00fffb0019
fe0a01f00a03cf0f
defdc4cdf3e8d600
e8d6f3edff0cf1c6
e254d02acee50d3e
0dfaface36fc10d1
b505c54c06181cf5
f4f900eb17ef06dd
e10dfad50bf00913
d7f731f236fdebf6
ff26e93aadfefd0c
eaf7ebe80d1f12e3
f9fee729fe194e2c
0bd918d20f15e207
d60de6e7c9f2fb0c
1930c4dd1cf2f2f4
d833edfefbea2019
e60637d0eae6b409
3021da07e4f6cc36
eafe3de225372611
0f41fcefc20c06f5
f6fa100ff9023aee
f517d513f70fdd07
3ae7fdf417f9e9df
ff52fceaf2eb4725
3afffcfc111415d9
0215ec28dcf70d26
daec1525140ce3f0
fafde528fd194c30
0dda1bd30e16e105
d60be8e6caeffa0c
1732c6da1df3f3f4
26ece617dfda3934
26e3c8ef163bf3f9
ec36ca16f2def607
1ed435fc24ebd8fa
d306edfbe7fd0e48
1bfef20219f629f1
0d36e74ed8281135
fffd26272e09e9f9
bb1cdb051b162031
e1c4f8ba2e2b30f9
f407eefaf409e8f6
e9f2141011fd1606
021fc1ffcdfe1e0f
1de41c0ef3c2d20e
2409f603f0db1106
ea1df3f4e92ef9df
27eee515e1d83637
28e5c8ec133cf3f9
e935c913f4ddf607
21d635ff25edd9f8
10f10d15eec93640
20e002f049f715d3
e437c2fcd5250eee
e0b707d1521f0ffc
dff30e081dcb1127
08e82b0f10e0c8d8
09f20203e4021bfc
ed0a0d0d0726f0ec
f3271efe08fbfc09
20fa2ce9ee11f6ec
d31fc90823efd9fd
e6b219f2ef10d5d7
cf18e6e8042a06f0
c70e13fc370219fb
0506d6f2c109140d
32fa1ec727121ad3
11f20c16f1c83242
22e102f049fa17d4
e135c2f8d3230fef
e3b50ad2502410fd
302af920ebfdf204
260627000ce81525
e834ee2ef5f7100e
06e815071806d923
04e9e6ee1a25eff7
19c73fdf3934f2df
cdfa1a1bb5f92bf2
130b06d9e906d8d1
0018160c0818e518
e6c4ffee0928eef9
0737d3e7d5f9204c
09d10125fefd1ac5
fafefef0f0162413
320d2a03ed411de8
0ceccaf5e1f92521
0bea25e8513321bc
2e2df820ebfcf203
260827020de91326
e633ec2cf6f70f0f
07e814081708d721
15ede4fe21f10116
f6e800df27110f08
00410debc9181843
d402e6bbf610e71e
171cfefbfef81d07
f4e023e1d010fdc1
dd0cd4f3d3f5ec39
ebc5250a1800fcf1
fa29ebf6fa22280a
16f431fa2f1bcde9
f8e8e0f7dedf110e
18f50916f23726f1
f60fe339c4220001
1e23e4ee2e3304e5
8c21d7030411e230
26de3c1f2c13f50a
16eee4fd22f30016
f7e702df26130f09
fc410eebc8151444
d4ffe9baf50fe61d
fc5ef6fde9f3c219
d9e524d20424fe1e
0a03ec31d5ed08ec
0e311024171204f0
fd4533e7ff124f1a
13d02dd8173fe3e0
e80cec01f214152b
eff5e7e612ffdb17
1909bbdcdc061023
11102d01f104ec0a
e0f103f2dbd8f824
0402f80607251aca
e826cf21dcff1417
1ef5010513f7f1f2
c632bcf0fdcce53e
220a20e810c82bd6
f75ef6fceaf2c116
dbe326d40224fc1e
0a03e930d7ea09ed
0c320f25161305f1
e70de8e8c7ec263f
0fe020dd0b1aede5
3c00321c0ef2fb4d
18ef33f1370fe7da
f11e1d120c1c13ee
fe1829e107ede3df
f51aa43503db2801
32ed1519f83c00e1
26f1fadcd9c4cf08
27e711141af21de2
d813d309e4fcee0f
01d73ee62a090cf5
00f01af8b8e3e5e3
37ef10ebe8ece808
fd09dbe20df8ef30
0faef31f0df2e200
e60ce9e7c8e92241
11e122df091befe5
3c03301e0ff2f74d
19f033f43612e9d8
d1f40d13fbe92cf8
f40209dc110e1d1a
212adbfeee081020
180c2741253a03bf
d4d1ce01e8071946
07ec14f2060cf4e4
e435dfe3deffce05
ffdc1db522141906
09691bd4cf02022f
08c54004ee08f30b
ec1fcd11ccf32221
1f0ef117142f16b6
1222040024032119
0c0312db19081b19
f5ebcc091be0250d
2f04f3fd1af112f1
d2f10c14fde82cfa
f4020bdd100f1b1c
1f2cdbfcee070e21
170d2443223c07bf
0cd2eb14da0231f1
f3d13c18ff0ef0f0
d6ffd702d1b5ea19
cd0103e6050d04c8
fd4413211d10de27
38f940ef0dfcf1de
fb151417db43fa0e
39c7dafb0b27e505
c1f1feefd0fdf817
31ea41efce15f4f5
fe1af5e1ecd7eb2e
fe01080dfa0600e5
e7e8ce06c2a4f903
11d92ff52d022205
152de4dcf0e4fa1d
00f80a10fce7d0dd
0ed3ea13da0031f3
f6d13b1bfe0ef1ef
d6fdd7ffd5b3e918
cdff05e6050d07c8
d2f1ea13f200f901
f30e31fd2b0624d2
fde4c62aeee90817
f1e521df252d10e3
0907f2b8fb10de65
0e0205eceafb02fa
ff17d51ffed92401
2210491e21fc1427
f81d2b22edf61473
fdd427e0123c32eb
e7f906ffdd060400
43dd242e050ed914
d919fed0e4fcf90c
36acfa1cfd12ddf0
0023e8f50904261a
f4f5f5e40f300000
d3efe912f200f900
f20d31002a0826d4
fee4c427efe80618
f3e423e1232f11e4
fe45da1908caea04
051528e70a2e13e1
cd2dde14f4e1cf43
2e07fc022812ff15
f8ecc720e62810e3
edfe1ffc0de91fff
df0401c9c6c2ee00
0012080a022922da
f2f4fd08f01115ce
f9aa0eff010f09b8
d70fc9e4e1ce0212
1affeedb2f2a1ce4
d61ad8e01410284d
f3e6f4f2f5efe6dd
d8e5fde309f93821
ebc72c1715fae2de
fa45d8170bcaea03
04152ae9082f14e2
ca2add12f5e1cc40
2d09fc022714fe15
1021be1feb18251b
28c7f63417250504
e3f3c9111cf1e92c
3aec1bc60a23e209
c000210fddf2f90d
f70c191e01f7f1dd
d2fccadb12f1e822
f4cb16dd091441bd
ef0803012518cbf9
ced1181c39100207
f7000000e0daea05
18f90ae50608eecd
f4b7eedeece5d827
1dde1fff3f27f4dc
e926c4eae2c742ff
faedf310f5fce1f6
0f21bd1cea17231d
2bcaf33415270504
e3f1c80e1df2e72b
3af01ec70824e207
ca16dadb0dfbccff
2504ee04101dfef2
d6dee606e8b353fb
08d621280d02f600
043d020ffcd22744
180b2105fef51ce2
f51cfde6c8e8f23f
1dbe140a16ef0ccb
e0e7dbe802f7faf6
ec0b0b153b2735e8
d9fca3e50be4d315
d8dd2bdcf614330a
db01e7301a1f0416
22cd01f92526ddd3
e7eef501cce41207
dafeece4edf1eef7
c913dcd90dfbccfd
2506ee030e1efef2
d8dce605ecb253ff
0ad61f2a0d03f6ff
c70cd7fb12cb2f1c
21ec0a26f50fe0e7
1626b42911e82c20
2a020acb050023e1
1bf9eb0be8aef12d
39eb17d208e41e14
daffc307c421cc2f
e3dd1805073ae9f7
243102dbefd1111b
3a281309e52a2dd4
f9fefb1a1203e1eb
35f3073e2a292a10
f0fdeee9ed0a0c37
210b19153113e4f9
ff25fdf4dc18fd0f
01e7ef27090113ee
c609d7f915cc2e1f
22ee0827f40fe2e6
1427b12512e92a22
29040ccb050025e3
e210ebcdeae3ee2a
fc12071adedde5e4
fe13d0120fea1a34
0200fcef2502efbd
1a1504f206e60f2e
33d410f3574c0dfe
13f3f5d3efdedc14
2fdf2008f82128dd
11f4cedae5c6ff1f
26f62df8e81c1b07
db1cfcd3e63427fa
2804fbed14f920f2
def3e5150fc80fe6
2e1954eb140adffc
cb2ae4f61822ec1b
e9dddfdf222f4608
e10feeccece1ec29
fb12061be0dbe6e2
fd13cf0f10eb1835
0200fdee2404f3bc
ec0ad3f4abf12828
31f033040f01e620
e7cedd02eb0ebc1e
eaf8fb35fd0c12ee
f8eefc0f0ac7f736
23d90027e4ff11c7
e740f3030f331114
1b1427f6403c47f6
bfea18ec07f4db23
0dcc05e7eefff2fb
fbfef8fcdff8fc22
f5fa00d8e856eb20
c508e2e51bd1cf1d
f4e6231ef51501f9
1713cdecbfe61014
27f220f90712dee8
eb09d4f1aced262a
32f232060f02e51f
eacddd00eb0dbb1b
eaf7f835fc0b13ef
0706c71aefcaf703
3ef417effb0dd4e5
e3230908f200fee6
29ee1d310417d4f2
f735ea1804e6f42a
21fb08f22424f707
1a08fceec8fcf10e
17d020e6293a15e6
ede8ddddf31c330b
40e81422130a05f4
33e7120322e8eb2a
04ea2725d2080d07
bfeadde9fcefd83a
5010f841f4441ebc
081dd705de02e43e
e02601f1fdfd4d20
0707c617f2caf703
3ff718f0fa0cd5e2
e1220808f2ffffe6
2af01a320317d4f0
