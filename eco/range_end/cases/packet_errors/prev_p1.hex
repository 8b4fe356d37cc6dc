16f4541fad7975d5
91ec390519691738
07f8ef6003f80ebd
0400ef440688f868
fbfb18d1fc83044c
078818f0f3f916e8
ff030d7b0700034a
fffb102aff03fb3b
07f8e8a3fff91811
0c00fdff06000ce0
fffb0e63fc030b40
18f81622fef91730
000810630078ece2
c00311580000146b
f0f305eee003ebf2
01f8ebdbf3fbe865
0000f2320308013e
f8790f31cc7b11a0
0078fc2d01f8eac3
0002f7ca0000e8da
fe03f8cdc0031805
ff83f5a1ff83fa09
e003f4050000fda5
e18bf392f003eb24
511fe05ec88419f4
b1bccde3014246dd
01f8f05b81ffeacd
0000ff4300081140
f0f3fd3a6802e97d
0080f97900f0fc47
430016ac000013b8
fff30c04ef831741
03f8ef23fff9e973
000014730000f36b
fe33fa85f003ef0b
787cf9f0fe790077
003e01d1307c0512
c007027e800f0ea5
c0731906c00700c3
01fc1264e1fb1017
0004142200bc03d4
fffff048c13ff171
8ffff5ecffffe736
83070a33073e0687
ff03e85fdf87fc39
ff0112d9ff03f8ed
f807f7998007ee32
d1ff04ecf97ff945
556c1481f24a2d92
0301620e0895698c
01f8124d9fffebb4
00000e060008f094
f07bfce2c0220400
00e8f7c6e07d182c
0000131d01800343
eff0072ac600fbb2
00f80fee7ff809e1
000018bd0000f2ac
e001ece5c003f440
f83c08eee4111783
f03fe7a6f83fee5b
c00f0c22d03ff3e4
c0fff779c00ff823
81fdfb0dc1fffe14
00040d1000fe011b
e3fff74e01120487
0ffff11de7fffd97
0fcf076007de1261
be01e770bf871661
ff8117a17c01fe0c
ff3f0092bc0f07a4
ffff103dffffe763
ade823f9ee0387a5
3bba59707fd88c66
3fff03dbbfff1799
0006190f1c3ef9f7
f87f0d83f81fff65
83ffea84f1ff06a0
03c7f59383ff063f
8c7008d00601f8e3
10780279fc7804f7
000e0e5f002c0bba
c0030636c007155c
f81dee60c001fe12
fcfffe78fc3ff6ce
807fee67f87f1862
807ffed3801f0416
00fff28ac1fff803
000ee844007ef6a9
c3f3068600c3edfa
07f802c383f0e913
0ac4ffe605c002b8
000005470000f2a0
f000f8402000f65a
ff87ff3b0207178e
fffff056ffff1558
998f74c4f850d207
afb303819f01926e
7ffc121d3ff8f1d2
380ef95d3c1e1272
ffbf08fbf81fe831
ffff0f40ffff01f3
0fff07a61ffff713
1c31f92c0e021422
f83cec1bf838f44c
c37f1269f13e088a
8c0ff809c6ffea63
f807f5a58003141d
fc7ffe63fc0f1318
303f09aaf83ffe3c
c0ff0220c03fe941
81ff0f18c1ff0ee0
007e02b7007cfb17
83ff0ce281ff017b
0260f37f03f00314
0060fba40060f7f7
0000f53b0000f919
e02314d7c0001684
ff8303bc1f00fd49
7fe00239ffc1fcd7
18ca07dfa9335173
2b4522c7652eedc6
7e10fb213c000ec5
7c06f5dc7c08ed3e
ffdf05b1ff870e55
3ffff5d4ffff1899
0ffc165b1ffcf42e
3c0014041e00f13b
f93f1606f81bff15
c7ffec0df3ff1696
9f0f08ed8f7ff0e7
fc07fbd43a07eb92
fc03ebf4fc030b7a
f93ff68df83fe950
ffff1040ff7fe795
01fff8399ffff60c
003f0150003e0a4d
e7ffede4cbff0fb7
067816d103fd1130
007eeb090030fd17
800f0aba803c0f95
c03fef2ac01ff273
3f8007ec3f80ee45
7ff0f5ef3fc006ec
2d24533f52b3ff2b
8f91600550c450f4
6000f2110000eb67
fe0618c0f00006bb
ffc31838ff87e91c
0ff0fd937fe1f93e
0fc0031c07f00c83
3800fdb00c00f3ba
fffff007f807eeed
8fff0ef4ffffe99f
1108fc720810164a
fc030d24fe07fbc1
f803f20afc030838
ff9ffe44ff1f06fb
ffff00efffbf0616
3ffffb6affff13cc
1f9ee7ac1f1ef12b
fffffc25ffffffc6
003cf4a007fc0661
f83ff80b003cf440
f03ffa30f03ff64e
cf3fe8a0f03f122c
3fc0f5833fc01660
0e30032907000245
2eb5e5e85093c81b
a3d24b676ea427bc
e003fea58000fbaa
e403fe27e00110db
ffe118e5fdc3fff5
07f0ebb833e0fec5
0200fc8d07e0f507
7800ef4500000f48
ffffec9cfd07f034
0f60f151fffff7b3
3300f6db18000bd7
fc0000f4fe0414ac
f90310b8fc03ef67
ffc30193ff87f5d0
3fd0152affc31657
3ffcef5a3ff8ec1c
3fc60f453f9eeb3d
3ff90900ffff0111
00180aa707fcee98
f81f06c70014f2ad
ffff0808fc1f17c7
9fbfec06ff1f0e8c
3fe011953fe0f59e
0e00f8a00200ede3
ec614617277662ea
21d48836c011a5a0
c04ffd8b800ffe97
8001f827c0070aa7
f3f1fd96c001e773
07f8f2d543f0ed54
0000edd300f0f8e0
e80618f10000ed67
fff310c6ff87161f
0000ecfefff1fb89
f7c6133d398009fd
0c001499ee030df8
f9870fd2fc030d3b
87c1e8a4fbc3e7d2
0f80f91e07c0fe96
7e00ef923e0018c7
7fc0fa847f80ea2a
07f804d67ff0e951
0e0c10ea0ff814bd
fc0feb211c060bcd
fffff034fc870338
3f83f5c6f78718be
3ff806053ff01714
0e000beb0300eda2
b236fe0fdae020d3
efa80542e5c5b17e
c07ff342807f132b
80010acb8027f4b4
e3fbf648c0230f8c
03f8f552c7fc14c5
000c0ef4007817a4
c007fcd700040d29
fcf31848ee030c3f
0000fd3a78000afb
c3e6fced61c4f1d6
040007fa06000127
f8e701b1f8030540
03e0001af3e31362
0600ea9f07c0075a
7c00efcf0c0007f8
fbe0e95afc80f51a
07f80e9f77f0f1fb
0e0c03bd07f813f8
fc07140f3c06f796
fbc3f04cf803f558
0f80fc69770100bc
7ff810e93ff0f1c5
1f00eb571f80f111
50c7109a6e3dff0c
b580721d18dff9be
807feb9f807f182e
800f1830803f0c01
c3ff1631c1fff489
027805b887fd10cd
003e093a007cf766
c2070d908007f04d
fc31f614c403f23e
7004e7aff80018b0
c3f1f1a4f3fef4e1
040009410200ef7e
f9f7e9bdf80313b2
03f8e71cfbffe97f
0600ea2603e0087c
fc000b6e0c00f0ff
f9f1f3e4f801f8de
07f0e93973f8efe6
0e00f83b07c0f56e
fc03ec193c00f777
ffe30fbaf803f7ad
0f801290f7c017d7
3ff805313ff00c27
3e0000ea3fc0188b
bd731c63126f53cb
4eb87d8182dd3891
f83fe8dc803ff679
fbfffec9f9ffee31
83ff0ffd83fff2a0
03f8f9a403f8f19d
8bfe12a001fc071a
8207144c83ef1050
f811e7198003ed48
f9ff15eaf81f02db
83ff0f07fbff1582
0000f36902080367
f9ff1221f807f4de
03fd1390fbfffad5
0000008903f8f5e6
f803109a0000e8bc
fbffe97df803f757
03f0fc87f3f907a4
0000faa503c0045e
f803078808000e28
fbffefeef9c7f373
00000c5483c1026e
0000174203c0ee2f
780009520000f66a
fe030769c003fb17
ff83f1e4ff83f322
e003fb5300000d20
e18bedf4f0030b8f
c7fb07a2c3010137
07f80772cff90bc6
00f8f8d301f8f115
0000ea050008f88f
fc030d65c0030520
fffb02c0fc0304d3
07f8e959f7f90a9a
0c00ed8f07f8f2ce
fd030ad13802f500
fff9fbcefffbf5ee
0000f0cd0408ea51
f0030235f003f14f
c3f9f1aaf1fb0466
000210aa00001371
ff83e7aff903e833
fff917d2fffbf678
1ff811b21ff8f771
3f80f87d3ff8f60f
d940317dddf055af
a670109bb3f87609
ff0312c1df87004d
ff0109acff03fa57
f807ecd2800705fb
d1ffec87f97ffe52
07f20f4c83b50ff4
1ffcf7cdcffdf009
01fcf9f11ffcefee
000eee5800fe0122
e803feb1800710bb
fbfbecb5f8031376
07f804bce7f9fd70
0800ff3d064005ca
f883043a38001589
f0f9eb17fef3f721
0004fb1e0008e880
f07f06f1e0071373
83fdfd6ce1ffea9a
0306077b0000fda2
ffc701efff87f2bf
3ff0f0a7fff11125
1fc00fa01fc0f40f
1f00f73c1f00eda8
9a100cee28351e57
776442a3aff60f03
be01ef68bf87f4b9
ff8111677c01fcc2
ff3f168ebc0ff4d2
fffffb39ffff0bb7
1ff0fea69fff05dc
1ff809b31ff815f4
3bfe18893ffc07e9
000fed3900fefd51
800303780007106a
f7fbe8c0f103f49b
07f8054bc7f9058f
1c00f6880e00fbf9
f8430300fc06f0e8
0038eacff073e7bf
400e0e41000815c7
f3ff0caee00f0026
83fff9cfe3ff0bb8
07860e6b018cffab
dfc31710cfc7f718
3fe0f8a13fe0f2c3
3fe0fa433fe00cee
3f8018cc1f80ef88
f77ac3dde49374b6
405ad2ea449bea03
0000131a00000417
f000f5352000f309
ff87fb870207fcbf
ffff0559ffff01a0
07e00ffa3ffe0cc8
0e10f4340fc0f1e1
7afcedc23d780a34
003ef5cb30fefc2c
c00702e60007178f
e7ff06d4f3f7083c
0ff817a787f911b6
3c00f89a0e001598
fc2707b0fe070e3d
f03902d8f83bf0b8
f00f1729d01ff2ff
fffff14dfb1fe87e
1ffff67edfff1043
1fc616951fecee7e
1fc00aef1fc106ab
3fc009a81fc0f151
33c0fb9d3fe0f005
0780f4520380fb77
756122c00433456a
9ef774034be32afc
0000fa9a0000f4d2
e02307d3c000ec55
ff8310f81f00ff17
7fe006eaffc104d1
03e00c593fe0fe5d
0000f25d00001850
fffc12737910f7b0
183eebb1fc7ce756
f18f0609100fe947
87fbf25bf3ff021b
0040115c07f0fdb3
20001856000013b6
fc1fe946fc0306fb
f81f100ffc3ffa90
ff8f0403fc1f0cd2
fffff768ffff034c
3ffc07ddbffd0570
3fe2115c3ffceb28
06c0eb721fe00c05
0000efe10000ecbb
60e0f10a70e0ff54
00000a5e00e00fdd
790541df3039702e
9b73800f217dc0d4
800ff16f803cf15d
c03ff13fc01fed1b
3f80fb5d3f80009e
7ff0f53c3fc001c2
10f0f12a3cf8083d
0000029900001043
e73bed5dc180138a
7c1f0d2ae4380764
f9fff558f80fffc8
03f9f6fcf3ff00d3
0000f2b200f01207
400004ba00000325
e001f746e0031009
fc0ff7acfc0ff5e9
ff870936ff8f072c
7fc1146effc300f7
0fc00b4117c00479
0fe017460fe0e7df
006018ef3fe016c0
000009880000fab8
c07cf5cce0780781
0020fba5007c0974
cf0944b208bd478d
15006da38b589640
f03f160cf03f1374
cf3ff076f03ff53d
3fc014483fc0f946
0e30184107000523
387c006d7c78f7ea
0006f480102cfd69
c6030d05c1c3f74c
7c0eec980400110e
f9ff0576f80f0343
00f80725e1fff6d5
003cec590078f14e
c007f54b000e0b49
c0030e04c003f9a3
fe07f85afe0312d8
ff010a5eff03fd4b
7fe0ee877fe1f5df
00e00a6d05e0ea0a
00f0010700c0eb95
0038ee340078010e
c01ffa7f000c0e99
e3ff0510f07f0ea5
803f093b80fff175
59d9c0111a2c4de2
33559cdc14a63c05
ffff105bfc1f0319
9fbffd55ff1f0c03
3fe009833fe008c6
0e000e70020000a4
fc3c0f8efc38f0f5
f1ffe826f8ff03f6
8703ed1883fff810
fc02fe640400f0ac
fffff600fc0708d4
03fc1035f1fff364
033eee27013c10b0
cffff326c7ff1899
8003fb498c8f15be
fe0305a0d0030e95
ff81f96aff83f943
fff8e76e7fe0f99a
08700a0405f018a4
0070f6f200600a3b
003c17670038f449
e11fef5ec01e169b
fffff130fffff249
083ff18e8fffec17
d023d774e5d84f20
371fb686a4f4580b
ffff089efc87016b
3f83fc2bf7870366
3ff8ef343ff0129e
0e00096c0300f7a9
fe1ff8fdfe0006ee
ffff0ddfffff1866
0789fc2a17ff0ad9
fc03f6320400f8ec
fffff0fefc1703d7
1ffef692ffffe746
0ffff09107fe0af5
9fff184b9fff0115
1807fc941cef08f3
fe01134d3303fac2
ff01fd4aff01ee5c
7ff8f8327ff0fe63
1c7e07ad1478132d
83ff0446307e13d5
801f1602807f1075
fd9f1302800f0962
ffff1283ffff0b96
3f3ef34b0f7df5f4
7da32afa21240054
11c0a4d2465c02c4
fbc30932f803f44b
0f80029b7701fdac
7ff8f0d33ff0f158
1f00ea391f80fbbd
fe03fa9abe00f395
ffff1122fffffe7b
03c8eae13ffdf5e1
2e020b6d0200f0a8
fffb0855ff0318a1
3ffef4d7fffd103e
1ffe0eac1ffc14dc
3e3011851fd00323
788e064d3c0812d2
e603f4787187fcc7
fe81156bfc01f953
fbf80eb8fdf00a74
2f3efdc700100602
fffff867e7fe0a59
0e1f13918ffffd12
fdc7e88d9c070008
0700f2d3fbf3f614
7fbc142f0f001787
6b53b229b58e22bc
fb7fec051ddac5bf
ffe305d1f803eca4
0f80f8cbf7c0fa7c
3ff800e63ff0112d
3e00f1ed3fc0efa2
fc0103b13c000056
fdf10b75fc01f8a6
03c8e9d17bf80c07
040009b00200f14d
ffc3f947ff83fed0
3ff804bbfff103b1
0fc0049907e003a1
3c000e5c04000a98
f84ef75278000c81
02010aeff1c60ad6
f80003be0000106f
700816c4f860ed5f
439af86a0000ed7b
ffffef50fffdf9c0
0e0e0b5d0ffd0b16
fde313e83c0715b3
0780f0f7fff3f067
ff80eeb10c001159
39d373cfe0a7cf7d
b64c8e7f000616d1
fbff077df9c7efdc
000014ac83c104ad
00000fae03c00b68
7800f5c8000007d1
f800f60c7800067e
f9f1edfdf80118fd
03fcf1adfbf814b4
0000096f02000dde
f9c1f884f801f8ee
03e0120a7be017ba
0200eae403e0f08e
78000bce0000f348
fbff0249f800fdea
0203ec8df3e7001c
f80308f50000ec1c
fbfbf314f831f4c5
83caf9cc81d41880
03f0171783e1169a
0000ea1c020018e9
f9f3ed8078001499
02000a88fbfff4d9
7800f4090000eaca
501b460c482220c0
233aad95bf8bd0b8
16f4541fad7975d5
91ec390519691738
07f8ef6003f80ebd
0400ef440688f868
fbfb18d1fc83044c
078818f0f3f916e8
ff030d7b0700034a
fffb102aff03fb3b
07f8e8a3fff91811
0c00fdff06000ce0
fffb0e63fc030b40
18f81622fef91730
000810630078ece2
c00311580000146b
f0f305eee003ebf2
01f8ebdbf3fbe865
0000f2320308013e
f8790f31cc7b11a0
0078fc2d01f8eac3
0002f7ca0000e8da
fe03f8cdc0031805
ff83f5a1ff83fa09
e003f4050000fda5
e18bf392f003eb24
511fe05ec88419f4
b1bccde3014246dd
01f8f05b81ffeacd
0000ff4300081140
f0f3fd3a6802e97d
0080f97900f0fc47
430016ac000013b8
fff30c04ef831741
03f8ef23fff9e973
000014730000f36b
fe33fa85f003ef0b
787cf9f0fe790077
003e01d1307c0512
c007027e800f0ea5
c0731906c00700c3
01fc1264e1fb1017
0004142200bc03d4
fffff048c13ff171
8ffff5ecffffe736
83070a33073e0687
ff03e85fdf87fc39
ff0112d9ff03f8ed
f807f7998007ee32
d1ff04ecf97ff945
556c1481f24a2d92
0301620e0895698c
01f8124d9fffebb4
00000e060008f094
f07bfce2c0220400
00e8f7c6e07d182c
0000131d01800343
eff0072ac600fbb2
00f80fee7ff809e1
000018bd0000f2ac
e001ece5c003f440
f83c08eee4111783
f03fe7a6f83fee5b
c00f0c22d03ff3e4
c0fff779c00ff823
81fdfb0dc1fffe14
00040d1000fe011b
e3fff74e01120487
0ffff11de7fffd97
0fcf076007de1261
be01e770bf871661
ff8117a17c01fe0c
ff3f0092bc0f07a4
ffff103dffffe763
ade823f9ee0387a5
3bba59707fd88c66
3fff03dbbfff1799
0006190f1c3ef9f7
f87f0d83f81fff65
83ffea84f1ff06a0
03c7f59383ff063f
8c7008d00601f8e3
10780279fc7804f7
000e0e5f002c0bba
c0030636c007155c
f81dee60c001fe12
fcfffe78fc3ff6ce
807fee67f87f1862
807ffed3801f0416
00fff28ac1fff803
000ee844007ef6a9
c3f3068600c3edfa
07f802c383f0e913
0ac4ffe605c002b8
000005470000f2a0
f000f8402000f65a
ff87ff3b0207178e
fffff056ffff1558
998f74c4f850d207
afb303819f01926e
7ffc121d3ff8f1d2
380ef95d3c1e1272
ffbf08fbf81fe831
ffff0f40ffff01f3
0fff07a61ffff713
1c31f92c0e021422
f83cec1bf838f44c
c37f1269f13e088a
8c0ff809c6ffea63
f807f5a58003141d
fc7ffe63fc0f1318
303f09aaf83ffe3c
c0ff0220c03fe941
81ff0f18c1ff0ee0
007e02b7007cfb17
83ff0ce281ff017b
0260f37f03f00314
0060fba40060f7f7
0000f53b0000f919
e02314d7c0001684
ff8303bc1f00fd49
7fe00239ffc1fcd7
18ca07dfa9335173
2b4522c7652eedc6
7e10fb213c000ec5
7c06f5dc7c08ed3e
ffdf05b1ff870e55
3ffff5d4ffff1899
0ffc165b1ffcf42e
3c0014041e00f13b
f93f1606f81bff15
c7ffec0df3ff1696
9f0f08ed8f7ff0e7
fc07fbd43a07eb92
fc03ebf4fc030b7a
f93ff68df83fe950
ffff1040ff7fe795
01fff8399ffff60c
003f0150003e0a4d
e7ffede4cbff0fb7
067816d103fd1130
007eeb090030fd17
800f0aba803c0f95
c03fef2ac01ff273
3f8007ec3f80ee45
7ff0f5ef3fc006ec
2d24533f52b3ff2b
8f91600550c450f4
6000f2110000eb67
fe0618c0f00006bb
ffc31838ff87e91c
0ff0fd937fe1f93e
0fc0031c07f00c83
3800fdb00c00f3ba
fffff007f807eeed
8fff0ef4ffffe99f
1108fc720810164a
fc030d24fe07fbc1
f803f20afc030838
ff9ffe44ff1f06fb
ffff00efffbf0616
3ffffb6affff13cc
1f9ee7ac1f1ef12b
fffffc25ffffffc6
003cf4a007fc0661
f83ff80b003cf440
f03ffa30f03ff64e
cf3fe8a0f03f122c
3fc0f5833fc01660
0e30032907000245
2eb5e5e85093c81b
a3d24b676ea427bc
e003fea58000fbaa
e403fe27e00110db
ffe118e5fdc3fff5
07f0ebb833e0fec5
0200fc8d07e0f507
7800ef4500000f48
ffffec9cfd07f034
0f60f151fffff7b3
3300f6db18000bd7
fc0000f4fe0414ac
f90310b8fc03ef67
ffc30193ff87f5d0
3fd0152affc31657
3ffcef5a3ff8ec1c
3fc60f453f9eeb3d
3ff90900ffff0111
00180aa707fcee98
f81f06c70014f2ad
ffff0808fc1f17c7
9fbfec06ff1f0e8c
3fe011953fe0f59e
0e00f8a00200ede3
ec614617277662ea
21d48836c011a5a0
c04ffd8b800ffe97
8001f827c0070aa7
f3f1fd96c001e773
07f8f2d543f0ed54
0000edd300f0f8e0
e80618f10000ed67
fff310c6ff87161f
0000ecfefff1fb89
f7c6133d398009fd
0c001499ee030df8
f9870fd2fc030d3b
87c1e8a4fbc3e7d2
0f80f91e07c0fe96
7e00ef923e0018c7
7fc0fa847f80ea2a
07f804d67ff0e951
0e0c10ea0ff814bd
fc0feb211c060bcd
fffff034fc870338
3f83f5c6f78718be
3ff806053ff01714
0e000beb0300eda2
b236fe0fdae020d3
efa80542e5c5b17e
c07ff342807f132b
80010acb8027f4b4
e3fbf648c0230f8c
03f8f552c7fc14c5
000c0ef4007817a4
c007fcd700040d29
fcf31848ee030c3f
0000fd3a78000afb
c3e6fced61c4f1d6
040007fa06000127
f8e701b1f8030540
03e0001af3e31362
0600ea9f07c0075a
7c00efcf0c0007f8
fbe0e95afc80f51a
07f80e9f77f0f1fb
0e0c03bd07f813f8
fc07140f3c06f796
fbc3f04cf803f558
0f80fc69770100bc
7ff810e93ff0f1c5
1f00eb571f80f111
50c7109a6e3dff0c
b580721d18dff9be
807feb9f807f182e
800f1830803f0c01
c3ff1631c1fff489
027805b887fd10cd
003e093a007cf766
c2070d908007f04d
fc31f614c403f23e
7004e7aff80018b0
c3f1f1a4f3fef4e1
040009410200ef7e
f9f7e9bdf80313b2
03f8e71cfbffe97f
0600ea2603e0087c
fc000b6e0c00f0ff
f9f1f3e4f801f8de
07f0e93973f8efe6
0e00f83b07c0f56e
fc03ec193c00f777
ffe30fbaf803f7ad
0f801290f7c017d7
3ff805313ff00c27
3e0000ea3fc0188b
bd731c63126f53cb
4eb87d8182dd3891
f83fe8dc803ff679
fbfffec9f9ffee31
83ff0ffd83fff2a0
03f8f9a403f8f19d
8bfe12a001fc071a
8207144c83ef1050
f811e7198003ed48
f9ff15eaf81f02db
83ff0f07fbff1582
0000f36902080367
f9ff1221f807f4de
03fd1390fbfffad5
0000008903f8f5e6
f803109a0000e8bc
fbffe97df803f757
03f0fc87f3f907a4
0000faa503c0045e
f803078808000e28
fbffefeef9c7f373
00000c5483c1026e
0000174203c0ee2f
780009520000f66a
fe030769c003fb17
ff83f1e4ff83f322
e003fb5300000d20
e18bedf4f0030b8f
c7fb07a2c3010137
07f80772cff90bc6
00f8f8d301f8f115
0000ea050008f88f
fc030d65c0030520
fffb02c0fc0304d3
07f8e959f7f90a9a
0c00ed8f07f8f2ce
fd030ad13802f500
fff9fbcefffbf5ee
0000f0cd0408ea51
f0030235f003f14f
c3f9f1aaf1fb0466
000210aa00001371
ff83e7aff903e833
fff917d2fffbf678
1ff811b21ff8f771
3f80f87d3ff8f60f
d940317dddf055af
a670109bb3f87609
ff0312c1df87004d
ff0109acff03fa57
f807ecd2800705fb
d1ffec87f97ffe52
07f20f4c83b50ff4
1ffcf7cdcffdf009
01fcf9f11ffcefee
000eee5800fe0122
e803feb1800710bb
fbfbecb5f8031376
07f804bce7f9fd70
0800ff3d064005ca
f883043a38001589
f0f9eb17fef3f721
0004fb1e0008e880
f07f06f1e0071373
83fdfd6ce1ffea9a
0306077b0000fda2
ffc701efff87f2bf
3ff0f0a7fff11125
1fc00fa01fc0f40f
1f00f73c1f00eda8
9a100cee28351e57
776442a3aff60f03
be01ef68bf87f4b9
ff8111677c01fcc2
ff3f168ebc0ff4d2
fffffb39ffff0bb7
1ff0fea69fff05dc
1ff809b31ff815f4
3bfe18893ffc07e9
000fed3900fefd51
800303780007106a
f7fbe8c0f103f49b
07f8054bc7f9058f
1c00f6880e00fbf9
f8430300fc06f0e8
0038eacff073e7bf
400e0e41000815c7
f3ff0caee00f0026
83fff9cfe3ff0bb8
07860e6b018cffab
dfc31710cfc7f718
3fe0f8a13fe0f2c3
3fe0fa433fe00cee
3f8018cc1f80ef88
f77ac3dde49374b6
405ad2ea449bea03
0000131a00000417
f000f5352000f309
ff87fb870207fcbf
ffff0559ffff01a0
07e00ffa3ffe0cc8
0e10f4340fc0f1e1
7afcedc23d780a34
003ef5cb30fefc2c
c00702e60007178f
e7ff06d4f3f7083c
0ff817a787f911b6
3c00f89a0e001598
fc2707b0fe070e3d
f03902d8f83bf0b8
f00f1729d01ff2ff
fffff14dfb1fe87e
1ffff67edfff1043
1fc616951fecee7e
1fc00aef1fc106ab
3fc009a81fc0f151
33c0fb9d3fe0f005
0780f4520380fb77
756122c00433456a
9ef774034be32afc
0000fa9a0000f4d2
e02307d3c000ec55
ff8310f81f00ff17
7fe006eaffc104d1
03e00c593fe0fe5d
0000f25d00001850
fffc12737910f7b0
183eebb1fc7ce756
f18f0609100fe947
87fbf25bf3ff021b
0040115c07f0fdb3
20001856000013b6
fc1fe946fc0306fb
f81f100ffc3ffa90
ff8f0403fc1f0cd2
fffff768ffff034c
3ffc07ddbffd0570
3fe2115c3ffceb28
06c0eb721fe00c05
0000efe10000ecbb
60e0f10a70e0ff54
00000a5e00e00fdd
790541df3039702e
9b73800f217dc0d4
800ff16f803cf15d
c03ff13fc01fed1b
3f80fb5d3f80009e
7ff0f53c3fc001c2
10f0f12a3cf8083d
0000029900001043
e73bed5dc180138a
7c1f0d2ae4380764
f9fff558f80fffc8
03f9f6fcf3ff00d3
0000f2b200f01207
400004ba00000325
e001f746e0031009
fc0ff7acfc0ff5e9
ff870936ff8f072c
7fc1146effc300f7
0fc00b4117c00479
0fe017460fe0e7df
006018ef3fe016c0
000009880000fab8
c07cf5cce0780781
0020fba5007c0974
cf0944b208bd478d
15006da38b589640
f03f160cf03f1374
cf3ff076f03ff53d
3fc014483fc0f946
0e30184107000523
387c006d7c78f7ea
0006f480102cfd69
c6030d05c1c3f74c
7c0eec980400110e
f9ff0576f80f0343
00f80725e1fff6d5
003cec590078f14e
c007f54b000e0b49
c0030e04c003f9a3
fe07f85afe0312d8
ff010a5eff03fd4b
7fe0ee877fe1f5df
00e00a6d05e0ea0a
00f0010700c0eb95
0038ee340078010e
c01ffa7f000c0e99
e3ff0510f07f0ea5
803f093b80fff175
59d9c0111a2c4de2
33559cdc14a63c05
ffff105bfc1f0319
9fbffd55ff1f0c03
3fe009833fe008c6
0e000e70020000a4
fc3c0f8efc38f0f5
f1ffe826f8ff03f6
8703ed1883fff810
fc02fe640400f0ac
fffff600fc0708d4
03fc1035f1fff364
033eee27013c10b0
cffff326c7ff1899
8003fb498c8f15be
fe0305a0d0030e95
ff81f96aff83f943
fff8e76e7fe0f99a
08700a0405f018a4
0070f6f200600a3b
003c17670038f449
e11fef5ec01e169b
fffff130fffff249
083ff18e8fffec17
d023d774e5d84f20
371fb686a4f4580b
ffff089efc87016b
3f83fc2bf7870366
3ff8ef343ff0129e
0e00096c0300f7a9
fe1ff8fdfe0006ee
ffff0ddfffff1866
0789fc2a17ff0ad9
fc03f6320400f8ec
fffff0fefc1703d7
1ffef692ffffe746
0ffff09107fe0af5
9fff184b9fff0115
1807fc941cef08f3
fe01134d3303fac2
ff01fd4aff01ee5c
7ff8f8327ff0fe63
1c7e07ad1478132d
83ff0446307e13d5
801f1602807f1075
fd9f1302800f0962
ffff1283ffff0b96
3f3ef34b0f7df5f4
7da32afa21240054
11c0a4d2465c02c4
fbc30932f803f44b
0f80029b7701fdac
7ff8f0d33ff0f158
1f00ea391f80fbbd
fe03fa9abe00f395
ffff1122fffffe7b
03c8eae13ffdf5e1
2e020b6d0200f0a8
fffb0855ff0318a1
3ffef4d7fffd103e
1ffe0eac1ffc14dc
3e3011851fd00323
788e064d3c0812d2
e603f4787187fcc7
fe81156bfc01f953
fbf80eb8fdf00a74
2f3efdc700100602
fffff867e7fe0a59
0e1f13918ffffd12
fdc7e88d9c070008
0700f2d3fbf3f614
7fbc142f0f001787
6b53b229b58e22bc
fb7fec051ddac5bf
ffe305d1f803eca4
0f80f8cbf7c0fa7c
3ff800e63ff0112d
3e00f1ed3fc0efa2
fc0103b13c000056
fdf10b75fc01f8a6
03c8e9d17bf80c07
040009b00200f14d
ffc3f947ff83fed0
3ff804bbfff103b1
0fc0049907e003a1
3c000e5c04000a98
f84ef75278000c81
02010aeff1c60ad6
f80003be0000106f
700816c4f860ed5f
439af86a0000ed7b
ffffef50fffdf9c0
0e0e0b5d0ffd0b16
fde313e83c0715b3
0780f0f7fff3f067
ff80eeb10c001159
39d373cfe0a7cf7d
b64c8e7f000616d1
fbff077df9c7efdc
000014ac83c104ad
00000fae03c00b68
7800f5c8000007d1
f800f60c7800067e
f9f1edfdf80118fd
03fcf1adfbf814b4
0000096f02000dde
f9c1f884f801f8ee
03e0120a7be017ba
0200eae403e0f08e
78000bce0000f348
fbff0249f800fdea
0203ec8df3e7001c
f80308f50000ec1c
fbfbf314f831f4c5
83caf9cc81d41880
03f0171783e1169a
0000ea1c020018e9
f9f3ed8078001499
02000a88fbfff4d9
7800f4090000eaca
501b460c482220c0
233aad95bf8bd0b8
