06e19c9ecd8dacee
7e4e0bcff33b4bfc
fffb0e4f3ff0f89d
0c00ec1e3f7800df
fc03eb833802fa24
fc0bfab6fc0309a9
f1fbe834f871f78a
07faf9f003f002ab
0078fcb606f811ec
0070ff9c0000029c
01800ddd00880e91
ff83f7dec7830c18
ff83f2b2ff83eb2a
ff830be3ff831062
ff0b03abff830386
ff0b099dff71fc7e
1dfaf72d3e701381
010817c501f8f3a0
c4030ac70000f20f
f179ea1ae87b169c
07faf77901800352
0f800629c7f9f5cb
01f80bbf01f8019f
0000163602f8040b
b4db272c5bab9fde
3f65452b9e0de1ba
03f0f2ef03c0052e
0400164a0200efbe
fe07fa18fe070395
fc03ed7efc070ad4
f1ffebe7f87ff308
03f815c703f409c8
007c1149067cef2c
80ff0da9007e130d
80c7f29c80ff0a30
0080e7ef00801086
640010aa4000f4ac
7800109278000f3c
710009137800fd28
ffbf01d67b0006f2
ffff0e89fffffd7b
13fe1631bffdf17f
86030dbc03060c8a
ffff14afff7ffbe4
9fff002abffff122
1f000cc70f00e8c5
99fff8df9cff16d6
0000ef88007cfc04
b14e98d83f43a7a1
9984bce620296943
00f0fb2200e0145c
0000119f000006ec
fc03f4ffe606ff17
fc03f612fc0318d8
f9ffef97fc7ff8e5
03f8ef7703ff1352
0e3c13bf07380fab
f87f167ffc7f130c
006ff82a907fecca
00400de10063084a
000003de000006dd
e000f4d3c000fd05
e10006a0e000161c
ef80f3bbe7801792
7ff810e25f90f809
3ffee7ae7ffd0b2c
0002f1e41ade17ed
f7ff05e3899f0235
0ffafe5defff04c3
3fa0ec8a0f80ff2e
bdff065cbefff565
002cf38b007c1382
44753ef5c7dcdaee
3aa60c08d70f9755
007c103080ff16f9
000014c5000ce7e6
c001fe04c003efa5
fc03f50dfc011902
ffffed70ff7f009c
07fc04b4bfff0028
0e1c14f90798ecdb
fe7f1201ff3f1848
b87f0cc2fc7f097a
807ff45f90ff0174
8003ec51802ffb47
e007f164c003f7a7
c3c70574e18f078e
87c0fc36c7c305a6
3f0006a70f8011fc
7efce7c17ff8fe08
0000e936384cf36f
c1e0fee00040f08c
07c0fc7f03f005db
2f80ee370780f4f0
78ff0a8c3c30f83a
001e16c5703c00f7
f9cadfb3a4eed10d
50b70cba3ba735e6
007f151782fff7c8
80e7090f00ff0298
80011546800303ce
ff03eb48cf03fd5c
fffff106ff9316f6
1ffce7097fff08ed
1800fe0d1e80f250
ff1fe81c7900ff1d
ff7feafdff3f0ea8
bfff186bffff190c
801ff949003ff22c
f13f0b9ac01ffca9
c7fff2a6fffffb3e
07c0f08e07e3f2cf
3c000ca40c00f28e
fe7004427e00123f
382416da7c3ced02
c1f30d42f07fed8d
03c0eec403f0ef29
0f80fea107c0f39f
f8780c323c00fc65
011e0b1df1fff561
6d7c8d139e7bb35e
b3daa77e990e2519
197f0803bfff17df
83fffa4c11ffeb60
01070dbe03af019d
ff83fc1dcf83fcb5
fff1ef3fff8310bf
3ef815137ff8ec38
3000e9793c40f09b
e30005572000ea81
ff1f0016ef000702
ffffe9f1ffff1767
1f1fe7803f3f0990
ffff15c0bf1ff027
bfff0ae3ffffeaf3
0000178d1ff00c00
6000102a000012a8
fe100e38f900f2bf
fc3f18e0fe1c0a7b
fffff663fffffe1c
03f8068a87ff01bd
0000041c00c0fea5
f83fea5a000015f4
81cf1578f0ff11e7
c29fcf6297a9b249
5d55f3212c444c6b
39bcff623eff0567
a7fff8413bfff6a1
0787ede707ffee1a
9fc1f7cb0fc3eca9
3fc005481fc00d85
3c0005613e00f395
7004172f7800ec41
c381e711e1c70400
cf00f4c48300e72b
fff80001ff90f767
3f8e09de7f9c039f
ffc7effeff8fefce
3ff804b2bffb13b8
000008751ff80aa0
e00212fa0000ee33
e701ee05e103f5ee
ff1fe81ece00fe9d
fffff580ffff1895
07fc12b21fffffea
002012230060e9f2
f83f0d1a800012f9
c1ffecc5f1fff026
b2c73b83a25b9eb4
a149055485781d6b
79dcfd323c00f3ac
07fe12d473feedba
0fe403d907fc170e
1fc0fddf1fe2184d
0000128b02c0fb9e
70000a272000f2ab
f07eefa3f008f0a8
81e7eaabf1fff5d9
0300f94b0101ff35
ffc0e93dff80f6eb
3fc0ff847f800985
3fc00bc73fc0fd44
0ef0e8ca0fe0e9d4
000c0791007810cc
e087f444000e061b
c083f9fce0e7080c
ef81ee838000f88f
fff9e8d8fff3133a
00fcf8a63ff8031a
003ef70a007cebac
f83f17ab80070535
c3fff05dfbff184c
2222079bed5d146c
e085ac5a71743904
fdf405cf3c00eab0
17f80ecbfbfe0e44
06e006a707e80d2c
00e0e7500ce0edef
0000005a00401135
e00002a7000009be
ffff0137fc1f08d5
9fffedcdfffffa0a
0380fd0c03c0ecd7
fc00eaee8e8014d4
78c0fdbb7c00e924
00e0e94d71e00bed
00300a7a00e0074f
401cfd180038f75d
e07f0502e01ef84d
0003022fc0ff01e8
0000f07e000012c3
4ff0e851c7c1f23c
0038f52407f8eff2
403ee968003ce72d
fd3fe95e80070bfe
d7ff14c6ffff12c2
bec206b58dd92a09
76109fac0a6ff783
fff7fd0a200014be
17f8fc54fffff652
0460f63106e0e96f
0078f6d600700624
000c10a9003c0d5e
c407fbe180070bb3
ffff1611ff0f033b
3ffff0b1ffff06cc
03c6f71613eeedd2
0400f74602001544
f860040e680009a4
0070e760f0f0074e
003815bf007008a3
c01fe853001cfab9
fe7f04c2fe3fe846
907f0a8afcfff69d
81c3ffd100a7142e
87f0178dc3e1ed3a
003c0eef00780c31
f03fe743003ef65e
fff70abbbe07ff93
bffdf7defffff2a7
d8f2b5bfeee6848c
ab24bdc347baf9d9
fda3f2a100000e3d
37f8003bffffee77
0030ea9a0678ea39
f83ff3a408380e5a
c3ff0230f1ff12b9
8607068c838f0843
fe03faa9fe030eaa
79f8eef8fc71f0f8
01e4002333fc1327
0000ea7800000366
f83f13a8f801ea43
c27ff983f9fff9ca
803ffc35003e08b1
c21f0573801fe918
fe3fffacfe1ff828
f87f03d8fc7f0f83
83fff81201ff13ae
07f9f3df03f3f682
001c181a0038e904
ffbffc53c01efd86
ffc30adb3c07ee4c
37f8fec0fffb0e0b
22a223fd800d55d1
47f8be5a7e7dcda2
81c3f77582070912
03f8eb4afbf90627
0018040b02380e16
f9ff0772f81ef898
83ffe92ffbfff3b3
000302e803cf0e82
f8010c05080109c8
f9f80674f800f7e1
03fcee0afbfced6c
0000088b020c07a1
f83ffd42f807f422
f3ffe815fbfff4e9
8bffefff003feb13
83c7f257f1cff0b3
08010cc68003f72b
f9ffececf83911e8
83fffdb2fbfff3b2
03f80c7603f9fa0f
080e0ae7001cfbc1
f81f0ec7f81f0e77
f80017c300000c46
03f8ec69fbf108ec
07fa16d501801334
0f8011d1c7f908c5
01f8f0d501f8e84a
0000083902f8fdcf
f00313450002f80f
fff3fab9ff83eb60
3c78ef96fefb02f7
0000e8161008035d
e3f3060be0030777
07f8e735c7fb02a9
3170fdac0c780cf0
07f8f25003f80502
0f82f663078011c6
fffb108bff81e7f8
3008038afe790891
f00307be0000fb6b
e7fbff9ef3f3fcdb
0c0007500678ec51
f983fe7e380207b6
c781fce9fbfbf44c
fff90acb0ffaeae3
3f800dfa3ff8f7de
2c047346c4f144bd
3c62cdd0ac7dd3fc
9fff0a6bbfff0be6
1f00115d0f00fb6d
99ffec989cff172e
000002a1007c04b6
c003f168000016d9
c6011005e38309a7
7830142a7c30fe83
f00703a7700cfb34
c1f70b34f1ffebdf
0000fe0183f914fd
71fce8c00038fa95
87ff05dfffff062f
0f00fd1d07c0eab1
7c0013543e00e92d
70000fc178000460
f107fdb970061061
c7f9f6a0f7ff008c
0c0013030e08e8bf
f9f7050ff807f947
03c0ec87f3fffd4a
07c0f4a807c0080d
3f80f3273fc011db
0fc8c9f558b519b6
dc98d5aa5194fa41
0ffafd4eefff069f
3fa007d50f800d66
bdffe881befff6bd
002cfe7d007cf929
c0c7f75f800ff069
8001f92ac0c301f5
e01814720000f25a
f87f022ef81f03bd
81ff1288ffffe87c
0000037c03f9ed75
e1fef8fb0018e974
03f8eefeeffff813
0000f97600c01490
f800fd952000f820
f00cf4a7f818fe70
f9efe839f80f0ad0
87f9104ef7fff866
0c0018500600e929
fff70756fc07fdf0
07e00ea3ffffee1c
07c0069107c01307
3f80f2860f800637
114ffc78b35bda84
8787b8613a8c8cd7
07c0160203f00147
2f80f8560780106e
78fffbe13c30eab8
001ee7f6703cee67
fcfff6d2c67f134a
0001f407806f16b5
e00fee650000f03d
ff3febbffe0fe90c
ffff0a86ffffecf2
000cf52707fee766
c1f7f83e000ee84a
03f0050ac3fb0e42
000002f70040e828
e000effe0000f273
fc0f0868fe0f0fdf
f9f7e8eafc0ff8e1
03f013f3f3fb0002
0000f9150000fa58
fffff42eff0714d3
1ffcfb9afffff21e
03c0ec6d03e0e9a2
0780056900800285
0f20440c4bbf3ba7
4e6a7a1020b86415
03c0016903f0f0e0
0f80efc907c0017d
f878e71f3c0012c7
011e050cf1ffe745
e47fea56867feeeb
301f033ea83ff05e
ff07e850c20fecd3
ff97f4e0ff0718d3
bffded31fffb06fd
057cedee1ffce74c
83f7e7d30ffe04ad
03f8ec2187fb09ea
000e181b007c170f
e787ff838107f4ea
fe071339ff07e813
fcff08bffc070087
01f8eefdf9fb151b
0000175f0000f6c9
fff3021eef03f276
3cf8e8a1fff9ea29
00e00e9311f80057
0000042a0040e8dd
3d6d647a2d128cfc
e24b181a8d26d16d
03f80fca87ff03c3
000016c700c0f125
f83f12180000f466
81cf0108f0ff1574
8019ebd00013fffa
ff9f06e0ef3ff32a
fe0708caff8feea9
fc811688fc03e784
77f8f925fff1fbfc
0fbcf3b40ff8015f
bffff1aa1ffef070
0ffcf6c61ffb0732
009e12050e7cfcd1
8187f91790cffe38
640114c782030a04
fc7ff42bfc011730
03fcf7bff9ff082d
03860f02038cfdf2
fe010857ce83f33f
78f8ee7cfc70f992
00fcf8fb31fcecfb
0020f2f7007c039f
cbfe7128c873941c
caa60911baa291f5
07fc11751fff0290
0020ec2a006003ea
f83f04378000e832
c1ffe7b9f1fffabf
0100e7010302fa55
ffcf09dacf9fff06
1c01063dffc70347
f80007053c0110c7
63f00f61fbe0011c
0fd0f3df07d8f4ac
3ffcfe083ffaf3a4
1ef8ffba3ff8fd1a
307eec771c7c096f
00c308ec20eff2b9
0000fd280000f79f
fc330444e000f0f4
ffff09c2ffffe79e
07c6fe1603fe03c6
0801057004031191
f838e91f78001155
43fe17c1f3fe0cb1
003fefd9007eeb1e
e4e4d4a7b4d0e5d1
c8ebc669b45deaef
00fcf5e33ff80d45
003ee954007ce7d7
f83ff4b08007fcf1
c3ff1893fbfff906
0784ef4103fff231
dee1fd098fc30c82
100016023c400dcf
f803ebfb300007e7
e3f0f74ef3f309da
0f80ee6407c00bae
7ff0eae43fc00e66
1810f3c83ff01537
703ced423000ff56
c07f187bf07ff360
0000fd8d000f0076
e003fd0fc003ea12
ffffe87effff02e6
06e416ab07fc03c9
0800104f00000f4d
fffff7eff801fdff
bfff01f3ffff0c3c
003ff3ee007e0edc
eb89d8a23f31dccd
dc10cbd6e90f7f49
0038f3ca07f8ecc7
403ef895003c1870
fd3fe8c280070547
d7ff17a3ffff07e4
07e412ac07fef329
1800ec260ec21733
6000fdd5380009ef
f357ecb0e0020aa6
8ff9e9e1ffffef1b
0780f4c407c0ec0d
7ee000140f8016aa
3800033b7c00f1eb
fbfffe6c780805ea
8c7f04c1fe7ff92a
800f0e22183f0f1e
c1030d4ac007e823
eff9000deff30d06
0778f84707fce7ba
38060c70000004c2
ffdfefe7ff07ebc9
1c7df546fefffebf
003e10d4103c02f6
930c667a17869b13
af9028b5331ae566
003cfc660078f3e2
f03ffc90003ef608
fff7006fbe07f0f1
bffd1573ffff0910
07e0002c07fc0ece
000002390c00eba8
f00ffc1a7008ed79
ffffeb55f10711bd
bffdfa35ffffeee3
0380e97203e0e86a
6e00e78b06000279
7c0c07687c00fe97
feffee05f80ef9b3
083df57afc3f17cd
f02fef5bf83f1647
c3c7fe3af18fe789
8ff9fc4fc7f3115e
0518e8340ff8099d
fc07fbf608040a3e
fcc3f894fe871633
3038f369f871020d
e03efc66203cf9ae
01a26f3b684b72b7
4fd1c85104f2e59c
001cf7020038ee18
ffbf0d8dc01e0eeb
ffc3f8033c07189c
37f80b9dfffb0d2e
06200d3c07f8f0b8
780401c9000000d6
f80fea6bf81ff2c0
c7d711bff3cf0c98
07f8078607f1f8ec
03c0047a03f8ef55
0400f7aa0000151c
fc07ead0fc00036d
fff7ef94fdc7f956
000000cf80011897
f83ff74bf81f0099
83f710f9f3ff0fd7
07f8177307f3ee17
0408f70707f8f3d8
fc060f9a0a04f292
700104b6f8030669
7018f8d948000470
f03f08e3f03e180a
4ba1fe360acdc710
79cda025330b2b66
080ef0d5001cf423
f81ff0e7f81f11e6
f800e808000001cd
03f8f318fbf1f50c
02100ba603f8f361
f80614f20008f02f
f9ef1621f80ff98c
03e3ecc6fbe7f53f
03f8121503f0fd5f
03fcfd8f03fcea2f
0000122d0200eb57
f80306f4f801ead0
fa3315a5f9e70888
7807f4ec00010eb7
fbff0ebcf80f1531
83f716c4f3ff142e
03f0155903f0170b
00000ac203f8ff7c
f00201150a0415d8
f001f20dfa23f5b1
f81f0c5bf81def5d
f83f0b88f83f0819
555f1cb2d1785791
5744e16c5299a9fb
fa520470e6789087
1a815232503fbfd1
3ef800003ff80000
1802000008000000
fc030000f8030000
f0790000f87b0000
03f0000001080000
03f80000c7fb0000
0000000000780000
c103000000020000
ef030000c3030000
ff830000ff830000
ff810000fffb0000
ff8300003f000000
ff830000ff830000
fff10000fffb0000
03f800003ffa0000
0000000001f80000
c07b000000020000
00000000c0790000
c3fb000000000000
00000000c0790000
03f8000001f80000
0e00000007880000
b53c4734e5faf8be
a0684e0c1dc80c99
3e0800bf3ff00bff
7c06fbd52c04f1af
fc03075afc07f0e4
f8fff9bbfc3bfc47
83fff0b8f1ffeee5
06fc0d8d87fffbb1
007c0d7a007cfe07
80c70b4a00fe0efe
81810a5980830b6e
ff81f2abe781fa2f
7e000ddb7e00f571
7e000d837c000c5d
7f000824ff0102fc
7f700e227f000673
19fcf6b17ff8f94e
003cf56f01fc1336
cc7f105d003e0b6b
93ff0684fbfffe45
8fff01ab87fff9ba
1f3c0b788fff05a8
00f8fedf81fff426
000006da00c0feaf
5d430c1bea0fdf6d
7386f70d985fd4ca
0000f37f0080108d
fe0602564004062d
fc03f8dffc07fae9
f8fff629fc1bf21f
03ff0749f1fff268
067cf41d03f80f78
087e0dbe043c0d8a
80ff06f1f0ff0b6a
00c00b770047f66d
0000f7ed0000eeff
60000c7d400005ee
f000f89470000c83
e3800611e100117d
ffb0f78cef801243
3ffcf53ffff80b2a
03feed5f3ffc0a5d
8d3ffc65001e148e
fffff533ffff0dcf
0fff003e1fff001b
3fbef1eb1fbd0ac6
03fff34683fff129
000001620360fd9f
263256ca4aeea0f6
88c3c8df51b207e8
000004ad80f0fcb3
e603fef800000cff
fc031209ec03f78f
ff7ffa76fc03f933
13ff0dd3ffff014d
07380b3c03f8f438
fc7f0c6d0e1c0e5f
b07ff25bfc7f10cf
006f064b007ffabb
0000048e80630b42
c000fe06800002bf
e00110ede000f824
c7c11343e1810551
0f80f63fc7c00537
7ffc07ed3f900edd
3cfeedc27ffcff49
0083eff70006f605
e3fd0394e1fbed0b
0780ffef07f0062c
7f80f3f80f80024a
03ffeee9bfffee72
04befeee02befc8f
0301373656a697de
aa4ed2c0474cd638
800fed67807ffa69
8003f45600030f06
fc03f7f3c001fed5
ffff001dff03f7fe
bfff0099fffff371
0f98f23c1ffc03b5
ff1f10e90e00f651
fe7f074bff3f0c92
90ff00f5fc7f0a33
803ffcb880fff84f
c00ffa08800ff132
e1ff067fe00ff555
87e704f7c3ef0445
0f800d1d07c0fd77
7e000ae53e000538
7c7cf63f7ef8ee82
0042f5bd1000ee77
03f0042cc1e1ff31
0780f7a103c0fdbf
7f8000020f000708
00f8f0d41df8f0d4
0000ff12005cf91a
506ec499e9cbfb19
a660df239841ca21
81ff0239807f0e68
8003026f81fff0f1
ef03fdcd80010e37
ff83fdfeff83f0d9
7ffc06befff9f447
1c80f5f13ffcedaa
7900ff9e1800fede
ff3f09c9ff1bef0d
ffff11ddff3ff1fe
107ff62dffff11f8
801ffd7a001ffaea
fffffcffff3ff4f8
0ffbf5efdffff124
0400f63f07c0f44f
78000ebf08000fe9
fc38f1d3fe300303
f87ff29e7c3c08dc
83ff01c4f1ff0214
0280f67103f8f215
6f80fd2604000056
18fcfbb2bcf8ec5f
002002a00028f83a
9370a1060f84fbcd
68d537186d86c0cd
81ffefe1817f05f4
038f012e83fffc4d
cf83fda607870aef
ffc10d8fff83fcce
3ff0f1097fc00c06
3800fdde3ef00f24
6000f0523000ef9a
e7000543e30103e8
ffff10b8ff100037
3fff0741fffff1a2
bf9ff4a81f1fefa1
ffffefb4ffff0f71
1ff809b1bfff0864
00000e8904e0f32f
f000f61f0000f454
fe18076cf6010ae9
fffffeddfc1f1051
97ff019efffff954
0240fea607fceff1
000010850000032d
787cebaf3c38ebbf
003feb87303ef068
59d0e56ff3a4fec7
991ffe16c614b790
a3fffafda1ffefa1
07fe0e8507fff9d2
1fc3f20a0fc6f228
1fc00ab61fc1fa3c
3c00f7061e800469
7800f1b278000432
e1c70291700610af
8300f01cc383eec2
ff80fa18cf00f8b5
7f9c026ffff80032
7fc7f39f3f8e06cf
3ff11029ffc3f47f
1ff807813ff003b3
0000f2240038fbbe
e003f8cf60060e5b
c601ff2ee303f326
ffbf1256ff01edaf
7fff002bfffff7a1
006cef4307fc0d83
80230eaa0000023d
f87f0c890010fe90
819fffc9f1fffbdf
d7dddbc5a90d25ab
5ec16331b547e43b
43fff11b01fff9ed
07fc10df07fc0dc5
1fe011de0fe0031a
00c0fd2f01e0f2df
0000010b00000dfc
f81cf3d970000728
f1fff91af87ff3c4
0101ff6681eff1cc
ef80f99c0300fb7c
7f800696ffc0f0be
7fc0fe353fc0ff95
07e0f0053fc007e8
00780c9d06f0ef2b
200e046c0018fade
e0e705cde00ff755
8001fabfc083fc0d
ffc10e7bc0010f24
3ff8022bfff9ef19
003c0d2f06f8f503
e03fefe4001cee6e
e07f021880000508
01efff19e0ff0e05
a373259cba83874a
37caa6afdc50c768
bff80b85bff0043f
07e009bd07f80adc
08e0f2ef04e00598
00200d3c0060ed91
4000071f0000ffeb
fe1f0616e00709a4
fffffc0bffff00c8
03c4f1a89ffff33e
06800f750380fe1d
7c00efd5fc00f15f
70e008fe7840fe9c
00e0057f00e0f0de
0018f9de0030080b
e01efaae401cfe19
e0ff0129f07f03c3
00010db4806f019f
c3c1f62d0000f5af
07f0f433c7f0ee22
001c139b00780a02
f03fef74001ef87b
e17ff5b1800701cc
83ff1134e3fff937
e6de2300aa5c35e7
62b12bf3ce1c9dfe
7ffff9533df7fd8b
07e0ee3f03f8fcb5
087804e50420f8b2
003c090f3078f947
800f07f4800e0c4a
fe07029cc007fd32
ffff049dffff1012
03fef2e33ffff672
06000e9503c0f967
780006e50c00f9a7
f1f0051ff820034f
007005f48078ed51
001cfbea00380fcf
f81fecb7c01feee4
fc7ff94efc7f0383
01ef0f2f807f077b
83e3f1cb83e70032
07f8f31387f1116e
001c12ab0038f725
f83f0ca8f81e0c78
fbff0711800f02ae
87ff1124ffff0651
2fb121c1d1642f95
546d6c4ac677064a
fbf8f1b801f00a3c
03f8f26b03f8fffc
083e0acb0010efcb
fbff0633f83ff765
800f0634f3fff764
f8030afb800704dd
f831f4b9f801fc2a
03fc0e387bf8f439
0200023703e4fff4
f803f0340000efe9
fbfffbcbf83f0e09
003f0622f3fff8ea
801fefa98a3ffd66
f81ff9a9f80fec34
f83f0b84f83fff6d
73fff19dfbff02e9
03fffee383fffaa3
03f80a0703f9fc4f
080e08a8001c129b
f81f0b28f81f0b68
fbff09df800f022e
03fcf7a9f3fff905
c3fb000000000000
00000000c0790000
03f8000001f80000
0e00000007880000
ff0300003e020000
fff30000ff830000
1c780000fff90000
0002000000000000
f7f30000f1030000
0ff80000fffb0000
100800000ef80000
c783000001800000
fffb0000cff30000
3ffa00003ff00000
3c0800003ef80000
f803000038000000
f3fb0000f1830000
0c00000007f80000
f903000038020000
f7810000fb830000
fffb0000eff30000
1f8000003ff80000
3ae9d481d9067ad4
33c586bb05d847c8
8fff01ab87fff9ba
1f3c0b788fff05a8
00f8fedf81fff426
000006da00c0feaf
e1010fe60000fa8f
fef1fc6aff83f291
3838f4377c78107b
e007ec85300c02be
e3f3045ce1c709b5
0670ed1687f101fa
31fcfe5d0c780811
87c3f15233fe0473
0f80f9640fc00e77
7cc004b13e000ff5
300002fb78400ce2
f007051f2000fd0c
e7ffffbff3fffdfc
0c0004910648f192
f803feff380204b7
c3c1fe0afbc3f79d
0ff00f7c07c0f949
3f80073b3fc0f798
59259e8c062ccc8b
2a84d818c5ef2b77
0fff003e1fff001b
3fbef1eb1fbd0ac6
03fff34683fff129
000001620360fd9f
dc81f3e70c00110a
d800f64bdc01fbeb
7c180f8b7c10ff24
fc0f02f8fc0efc75
d3f303ecffef0ab7
0000fef203f0100e
eefcfb440618fb56
01e31191fdff03df
0600fd3e03c0efb2
7c000d652c00ef0e
70000a72f8000391
f18ffe9af0070bc2
c7fff8e1f7ff007d
0c000c640600ee5f
f9e703effc02faa8
03e0f188fbeffdcb
07c0f7e907c006ae
3f80f7c80f80f667
0f59f75887ae1dcc
52835cfff7369ac6
0780ffef07f0062c
7f80f3f80f80024a
03ffeee9bfffee72
04befeee02befc8f
fbe7f8cefdeffac3
2400f51ea30305b8
fc1fefcdfc00fde4
fcff023ffc1f02fe
b3ff0e79ffffeefd
0200021d03f8f1a6
ce7f0d110408ee55
01f0f2effdff03ef
0000fbb700c00ef1
f800fe260000fa61
fc0ffc72fc1b0759
f9ffeedaf80f0741
03f90b5ff3fffab7
000011f10600efea
fff705e7fc07feb1
1ffd0bf2fffff33d
03c0047203e0f068
0f80f547078004ca
971fba916bd3a74c
0441bf4f67c4b283
0780f7a103c0fdbf
7f8000020f000708
00f8f0d41df8f0d4
0000ff12005cf91a
4003f2a900000dea
4003f6a840830016
f803f105ec0308bb
f003ff98f0030704
61fd0db9f07beecf
03fc04ee03fcec47
8031f9660000fc42
ffff005fe1f90b23
000001e807fe01df
e703ee840000f544
fe0f06a9fe0f0c1f
f9ff084efc0ffb02
03f80dd4f1fbffc3
0000fab60000fc59
fff7f78fff030f34
3ffcfccbfffff55f
03e0f0be13f8ee53
008003da00c00226
546b708547b76814
ec856ff50774ddbd
0280f67103f8f215
6f80fd2604000056
18fcfbb2bcf8ec5f
002002a00028f83a
c0ffee87c0730e9b
0000f578804c0fd6
e003f1460000f27e
f803ffeff803ebfa
f7fdf0d2fffb04be
00fcf1af83fceb07
0011ec350000ffcd
c7fff774c1f90993
000e107c03fef0ef
e787ffc40187fbc8
fc031231ee03ed84
fcff068ffc070008
01f8f4aef9ff0fac
020411cf0108f8da
ff830f44cf03f687
7cf8efb2fff1efba
00fc03bf31fc0078
0000029b0060eece
16d06055fc469983
f481352f431c6a9b
0240fea607fceff1
000010850000032d
787cebaf3c38ebbf
003feb87303ef068
ecfff743c67f0c4b
0003f478807f0e86
e00ff0d68003f12e
ff1feecffe0fed2d
ffff0527fffff003
07fceb871fffebdd
01ceec0b001cf568
87fb0883c3f7f7ef
005c0de602f8eefd
80c3fa6800ce11ac
0000f5350001ff69
fc7bf79cf8011101
33fe0397ffff0903
03860a0303ecfe43
fe0105c88683f6df
7878f39dfc00fb43
00fcfb1c71fcf26c
003ef598007c029f
0e4ec913867d2fd7
a281825df8f6abe4
006cef4307fc0d83
80230eaa0000023d
f87f0c890010fe90
819fffc9f1fffbdf
c47fede7823ff0ac
311fff9fe83ff26f
ff07ecc1c30feff4
ff87f571ff070f44
fff9eef2fff3fb6d
0ffcf5153ffcebbd
1ffe019e0ffcf2e1
07f905cb9fff0433
007c0dbf047c06ef
80e3067d00fe0cf6
0000fe090000fa3f
fc1302d5e003ff1f
ffff06b3ffffee3f
07c6fe8703fe0267
080104110400f70a
f838efaf78000bc6
c7ff1302fffef42d
003ff46a007ef0ff
8d2e0a88240d6d1e
87f8929a81785fcb
003c0d2f06f8f503
e03fefe4001cee6e
e07f021880000508
01efff19e0ff0e05
0019ef210013fd8b
ff9f02e1ef3ff49b
fe0703dbff8ff17a
fc010f19fc03ec55
7ff0f8f6ffc1fb2d
0ff8fe9f27f8f5cd
3ffefd091ffcf4d5
1ff8fe5b3ffff37b
083cfbd20c3c05cf
c07f10dcf47ff711
0007ee64000f00b7
e003fd9fc003f043
fffded7ffffb0287
07ec115c07fc030a
08000bdf00000a5e
ffbffa5ff801fe6f
ffff0134ffff08cd
003ef64f08fe0b9d
6341d394cc4da635
a82b2a71b9ba7236
001c139b00780a02
f03fef74001ef87b
e17ff5b1800701cc
83ff1134e3fff937
060002b7070ef9d6
fccf057bde9ffcf7
30000fc3b8c70128
e1000396200004d8
fff0fbfbffc0fe9d
1fc0f1c51ff0ef6e
3ff0eef51fc009c7
3e38fbfb3ff00dd8
3b7efead1818044b
8c3f0392fe7ffafb
d00f0ad3b83ffb5c
c103095bc007ef54
cff9002ec7f30a07
07f8f99807f8eecb
3806088100000313
ffc7f418ff07f28a
3c79f807fefbfeaf
003e0bf5187c0247
67023120bd823288
3c86bcbd68205f3c
001c12ab0038f725
f83f0ca8f81e0c78
fbff0711800f02ae
87ff1124ffff0651
07c60d4d07fff4ca
bc41ee853e431184
00000ec3380005df
c183ee9c00000418
fff9fb46fff3f234
0fc006ff0fe0ed2b
3fc007d73f80106b
3c10018c7e70ee55
fbfefe0d3000037b
0c3df80bc61b13cc
f83ff30cf81f1188
c3c7feabf1cfef1a
8ff9fd7f87f30caf
0618ee8507f806ae
7c06fd270004071f
ffc3f9f5ff870ed4
3c30f64afe31019e
f03efd37783ce91e
18edd95533a25ca4
7b01e9fa40892877
080e08a8001c129b
f81f0b28f81f0b68
fbff09df800f022e
03fcf7a9f3fff905
0000098703c8f3e9
7820015a08000037
f9fff87ff83ff671
83c70dbffbcf08b9
03e0066783e3fa9d
03c0030b03c0ec9b
0800f9ab0000105d
7800f3dc7800fe48
fbf7f3b579c4fa77
0800006f80001028
f9ff100ff81f008a
83ff0c1afbff0b38
03f0003d03f3f2e8
0008f9c803f8f709
f8020c3b0004f613
f0010387fa0304ba
7800fdfe78000361
f83f0634f83f0919
1e6759d8cdcf9805
8278a53002cc9f44
