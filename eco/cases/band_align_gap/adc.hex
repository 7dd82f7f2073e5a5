1710061d24fad911
15f5f3face13233e
f6bbf702fdf6ec06
f93cfc3af7f32701
06021cf2211f2eee
1909fef806fe1341
57f80f1cf1260d31
1a3cef0ee7e4ff0f
03f61aff180ce3d7
e915dbf6d5f1e2fe
0fe61ed736f409e8
b842cf1d29c5e529
30f22de50ff92908
f6190ce3fb161e27
e9fc0fe229cfd9d3
e91ff6fff3f41808
ef040e050e03fdd4
ce20edeae5e2ddf1
fa310714fb191518
c02b280904d6e626
11d4063210eec405
0d18af00d5dedeeb
dbe5340c2eeeedc7
151c0b05d90b3958
fed2f4dc0beb1105
c6230438ec040924
fe041fea34101002
211af11ff9f4051c
0ce439090f30bef3
cbe8f60ff92d1947
f9e94cbe042101fd
eb20f6fff2f41907
f0050e050e03fbd4
cf22edebe4e3ddf2
fb310814fc191617
16fde93622ec1e0a
0bed01dcf8f310eb
ea24e9f1a1ec2136
f6f91bf42c35ecfa
d847e3dfd9ec2c1c
18df0711d0fcf920
2114e4e6241100fb
42f53ad51ce8d9e4
fafb0af8e711231a
05bb02eff6fdf009
ed0ff311aff61502
fef8100c020e10c5
ec0ff6d115c9f611
f6e537d045da30ff
f607f92ec8b0f735
ea1413ee1fdd0cce
16fceb3721eb1f09
0aec00dcf8f40feb
eb25e8f1a0ef2335
f5f91bf32e34ecfa
33ff2ef5f0eee922
ff1b1e1c2403eb16
fb331bfaf417f61f
ffed17fd0cb30be7
daeefdfdefcc4121
0a0b430a3921f4ee
dc1a0b1ef5011400
2bef15a3f40f06e9
2338d924fd04e904
edce230ad518f1db
c540c948d407151c
fb0d2f243d1817e6
19efd313d0f62bf7
0dfa0ef9fffaf0e2
fe320d13dfc12102
27be131a18f304d8
33fd2ef3efefea23
001b1f1b2402ec17
fd341af9f418f720
feed17fc09b20ae7
11e004fcd8def435
fbe8021a0e3343ce
ee11dfef1704131b
39cc2cef252f09e4
bd17ffff142dfdfa
f6ecfe0a123ad60f
032b0d11f51d304a
17fd22e7f91c07c0
ed16fa2bc5e4210e
d31d08cd46f4d8e7
e91fc4f9fc3e02e9
e5ee21df0c03e5f0
d729d70bfedf07f2
e8ff00f32dfc1e18
ff4aeb27e20cf116
e6f21c1719ecacff
10df04fcd7e0f635
fae8031a103242cc
ef12def01703141b
38ca2cee272e08e3
de141ef4e51d0b34
200141fbfd1828d8
dc092d2cd3fdfff1
16fa14052823dd08
fe24c9e40a07e8f1
171939e83bdb20ff
3b290517ebdefa14
edcbeef2fb47fdfa
153ab92cbc181320
40090fdefd39fee2
f71ad100d7fe0b05
19f606ffe7bfd6da
0133ede0d6f84335
ddd806ea1401c2e3
1516e031e1080a0b
f40df80ae911f2fb
df161df3e61e0d34
200041f9fe1827d6
dd0a2f2ad3fffef1
16f915042a21dd0a
cde8e31cf6e823ef
13e9fad93212c6fa
243f170a0be63828
0a1800eb2910f1dd
18290725f9060df8
1b0b1eb74511250a
ec11e4e2121efa3e
f7b104e724fb0ef9
0f2de81b260be51a
1316fef23b01e6d6
d7d9d8f6c7d31731
fbc90f0ff32d0fce
271db4d1f21d1204
13d40914261c0821
0efefb1de4340e22
00cb39fa00ebdd06
cceae41df6e822ed
12e8f9d93211c6fc
273e17090ae63926
0b17ffeb290fefde
f521f512be20f628
0dff1917e8eb19e9
1403e5e0d90ce01c
e5c628263aeefd0c
03209a01edeb4bff
0bf8eaf20526ecd6
09090936030ae837
1ccd0add09f6dced
eefee703f02522e3
22fa0beaf514f3cf
ef1dd745e8e12112
e1eaf70e5e28d5c9
230f00f0f51216e3
ffd90cf94be629dc
ec0fe123c905e505
12dc18eb2303e019
1404f3fbfbe90f3d
36ba5b3c3604cce7
093e1622f508e437
f6f923cd082e10ec
00f52e05e4282b14
4d160bff2101f1f8
5a1ef815e1de0b0a
00c911f618ebb3d5
c80d0220f9e80e10
ee0526071ff40a01
0825cb04e202e31a
fd0c3f0717ef31e4
1c15b432eced0d04
ced7fffa2d04f9de
1f2e0023ed0e1c09
0cedeff1e6c8b5c8
0525f015fedff3ef
58073fe03e18fd17
072d13f40e04040f
1acff6f01531e2e7
00f52e04e6292c12
4e130bff21fff0f9
5b1af815e0df0b0a
fec911f517eab2d8
1f41f7f20f252802
fc0c0c010bebf1e4
fc48de2fe6b1600f
e1e106ee450ad0ba
0222ee1409cc0ae0
05dcfc01dceec8f2
e8fee012ec1aecf8
221c27c2331d2a05
c903d7eee3ebfd13
24e7031122cfcbe2
2bf6e60606d6dc19
ebf2e2ee14f6ec0c
f139f3f5defcf733
07dd1cd82be3daf5
3bf60a18d408fd09
11e91ad713de20e5
2140f6f310242800
fc0c0c000aeaf0e5
ff48e030e3b2600c
e0e205ee4507cdbb
1528153519ea0a48
f41eeffef01701dd
f8e50bfc1cae12dd
dfb703131df5ef02
ede3e5fdd5211612
dddd2fbdf6f9ddfb
1215f40ad1f3fa12
f7ec13dc31f8cab3
0d54f200cce70a0c
ffca4ff3fbf0e9e0
ca251007df053d0a
f6211fd920dde925
0c0f03fddd03fe13
08dd10af09e111f9
c31edfe7f5170701
05f5120c4dfb0d01
1627173419e90d48
f51eeffff01800dd
f7e50bfc19ad11dd
dcb803131cf4ef03
22f8ed4f0422432b
0f2410e21dff20fa
35260732d2144315
f2dd1ce9001a01c8
0821eb0afddd1af7
19fceafb0626ebea
31231b0f0a0fe8e2
22d20ae111eff6f1
d3fecd0ff110fb0f
f4f922e52e08f503
f41ef7f2dbea2609
2dea190e3ef1e1e2
07f6e7dbe7451104
fbd01bfff4e896e6
022fec08cf0012e0
eed2f7ea1a385fd0
22f7ef5005224428
10240fe11dfe20f9
36240832d3154313
f1dd1be8011affc8
ed04a81cc00d1118
d9f7dfe9290321f0
e97ad119ea01270f
dcbcfcf72ff3e70c
d7f9ef06c6d01121
f00405dbf6fcf7ca
0008dd34f9040c0d
ffc7d81d12100be2
2a15f723fb070b23
d6e81804f21aadf9
d7310df9e9e313d7
042f20060bd30920
0aea2c12df192beb
0a141ed114ce06d9
e330ff1201090901
ede734f5050bd9d1
ed04a91fc00f1217
d9f9deea290221ef
ed7bd11bea02270d
dabefcf72ff1e80c
2326ff20fafc0ced
0ca62923feecf9dc
f7160135e1ec021e
11f2e818fdc6f3e0
e738ee28d9260437
e4fc10d74a041a09
ed32e53110e1f928
07ef4df72fd3cef1
ea1e190d080942f2
efe7dff83efa10d5
1b1f03160b062d18
ed212b03d3f6ea10
03d9d70fd3ee2dfb
fa0626eb21330519
0119c32cd4001213
e6faae0f2208d80c
25240020fafc0ced
08a62a21fdedf8dc
f8170335e1ed031e
10f1e919fbc6f1e1
03102b1cea1617ec
08be0fed1aff1be3
2ef7b4ebc0ea2edf
180c09d305d00ec6
e0f51714d21d2a1c
01d222f00a38cb10
d313e920ec0134f9
dcf201cf1304ddef
f613e80ff72239cf
fc0b2ceb23c808f4
f228ed00d509e6fb
ea0419f2de0e0411
2bfaee35fbf3161d
d7b5dd2c32ffc3c4
1a0c020cdaf6f732
13b9ffece40f14d3
03102c1aeb1716eb
06be0eed1afe1ae2
2ef6b3edbfed2dde
180b07d303d00cc5
fb130505e2ef27de
2cbc11e014e4e1db
e859231af63723e2
18da1b02081a0506
092ceff8cf1622fb
0708e7f513f4cea8
f51a03220ce9ff10
d2faf4da23e0f3fe
43dc0113fe09f412
02ec249befedb7f1
ea1cecc5bad6282a
ebef0b030ffadef0
3614d326f1eff7f0
0d0a1713f7dee2fc
1701ef27cf18cbf2
f4ff26db292109d6
fb130504e1f026dc
2aba10df13e3e0dc
eb5a2419f73722e0
16d91b0109190606
f00512e1f10108e4
f9fc03f92a04fefe
cd061e00de04fcfc
16d420c303e6f3eb
f606d10bd4fc0bf5
c6e429d41d00f3ce
324c093eef011807
e1d91f060df6e023
2444fffef9341f32
05dd06d90bf4c9d3
fdfefa0bdcf91af1
06fa44d313e4d267
e60d01f2e5c0fe50
fbffd9eef1c8feb4
f50ce505faf337ff
c317f9d420fe0fe8
f00511e1f10207e4
f9fd03f92a03feff
cd081effde05fcfc
15d31dc202e6f2ec
2edc0e35250c0a05
23b313b91908ea26
2ffb0834aad83120
06ba36f72efecde4
e0281af1eff9310f
ecebf1162e291114
f22cf3330a013517
f8b428d429c50ce8
1cdbef35fefaf9ea
f21df52716dcffec
ee03f9ebe62c25f7
110722ed19fdf7de
fdfce91ae50ff134
e8e7f3e9ec0dd605
0115f7eb083e1c02
cec811ec1908fefc
2cda1035250b0b05
20b210b91907eb27
2ff90a33a9db321f
03ba36f52efccce6
1410c030eff5500d
e1f806c31deeefd8
35111501cafa13f4
0a0113140bced2f0
09192420350a2ec9
02d304db2112bdf7
04f41423f5dbeafa
3f011fec3603e4e5
09f00215e8fd052a
dfea28dafcf30ad7
0bf1f3d0e4123418
17fa00df03fbe7ef
2753e430ef24d607
23e141f813faf9f6
1c6626f2c939f1e9
ea00e9f60a08fb0f
1510c233eff6500a
e1f904c31cededd9
360f1500cafc13f3
0a01141309ced2f2
e12c03f4c52a320b
00f51a1b41d3c0fa
251bf9fcf1d40bdb
c9e11ce8edfd0d02
1410e42fe608fa0c
ecd103f21464f002
012bcf26ee2d0dfb
2ae10aed15c409d5
de110d18ed1fff19
fa05e8d3072ec9d5
011afe1dfaf51c06
eeff42f6f3d5f104
f6fe262707013513
bdf319ff37ecdb0e
0810552314480a1b
ec0c23e2331f090b
e32d03f4c72c320a
00f51b1a3fd1c0fc
261af9fcefd50adb
c8e31be7edfd0d01
e610e625e1123010
32392a04f9d8f4c8
e413e6defd1134e7
1cfdfbe604d4de26
46f8030712231405
15f7ead717332e16
4b46ff14e72d0015
fef8f4eb23edb70c
1d05090adde10cf6
00d01ed10ffe0f01
ff12ebee020704f0
c9cf13af11fbddde
ff2bee0fc8131c18
1bd7d6222eed0bd7
4815f730ebdf46ff
ddf702c91100fbe0
e611e826e213300f
34372a02f8d9f2c9
e514e5dffe1133e5
1cfcfae602d4e027
fc21233ef7293a07
e5e027f43215f0e7
3637e03210d4f70d
cceaf61b370fdeda
0415d50eee2937ad
f3c906df05c7e522
dc1115f9d10bf1e1
2e1228f31edfeb03
291ff73ee0083024
e505da0305d3fef5
f81a130ff3031240
093dfb0827042902
040fe43f08e43224
08de350a16d8f210
0c051420dcfb0f11
d5e3efe9d2fbe2f6
fd21253df8293a05
e4e127f33213efe8
3835e1330fd3f70d
ccecf71c380ddcdb
e01df8e4ed1b0bcd
ebdcd6ff1bd3d702
47f017fff8f00414
eb4419150a0012e9
0e23230fc50b1ff0
f802e102e7ebd8fa
0c12cc2ae71d3af0
00dcefd9fad7d8da
2b42e41bd11bff06
05ff1fe8250ebd01
fe48d3fd39eef7fc
14d80ac715d80bdd
efe71536f1f1fd09
dfdcd4ee1913f1bf
f415da2ef3f229d8
d2fb2cc342dcebfd
e11ef7e5ed1c09cd
eaddd60119d2d704
46ee17fef7f00514
ed4519140a0011e9
