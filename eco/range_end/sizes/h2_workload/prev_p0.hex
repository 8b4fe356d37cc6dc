15686881d5a48ede
3863f0137db44f6e
0780e91903f80cb5
dc03f7df0e021750
ff73ed0bfc0311a6
3cf80d48fffbf985
0078fbb10078061c
007806af00f8168d
0002fbac0000032d
ee03e9d8c003f664
ff8306c4fe030553
fffb13c0fff304e9
000001e43bf81763
c0711671000204c5
00f8fef2e0fb17fa
0000fecc0088f560
ff83175bc30315dd
fff9076efffb1048
0388028a3ff81019
fcf3fc29040006c6
20f8ea2ff8f91722
0002ed91000000b4
e00317ec20001061
e0010e82e00bf575
efcf400de91bab26
4ad730cbd8fd8f22
07cc1101bfffea2c
3000ef880e02fde1
ff83053cff03f89f
fefd0357fffff517
107efbab187c146c
007e08bd80ff0306
800ff58a007e091b
c303fa17800706a6
fe0301c1e6011448
7ff0ec68fc01f26d
0204fc1c7bf80ff2
fc3f048e0e0e06c3
f0fff1fbf8ffeae8
0006fb0400fe13bb
c20108f300021743
6cf00f8fc6c1151d
0000f20720f811da
4000148d0000fb46
707c0cc6e87f105b
003e096a007c0cde
c003ea200000fd71
c0070062c0030f26
130ee10be0488bb7
f55448b9fcaeeec0
0400e7c83ffffc15
7700fcd609001167
fe0314fcff030da1
7e38ffa1ff31fdab
7ffffe0c7fbcffa1
8e7feb98dfff17e7
98ff16931c7f0c0b
8383100381c7002b
ce01006782011775
fff0f980fc01ec6e
3f9c16f1fffc1114
fc1febf41e1eeeb3
f8ffeb1efc7ffab2
01effb2300ffea4b
8001f21f01e7f68f
c07002fa8000f406
01ecf88861f800a7
8612ef40020001a3
f83f0850fc3f113d
d03f05aff03f17cc
c03ff4d2807feb5d
c34ff92e800ff010
285240a613c006d3
e6023aba38f8d31e
0700079a3ff806fd
ff8401ca0f80fccb
fc01f248fe03eb88
ff00f4eefc001683
ffff17bbffdce7f0
1e3f05273ffff309
fdff05193c3fedbc
03cfff9ef1ff0f3b
0400fcec0001ece8
ffd313fbfc010f49
3f80ef80fffd1282
3c00e9fe3e000d33
f87f17b7fc3fe7c1
01ff087af1fff2e5
01ff000003fffa7e
8739ecf40201f311
ffff0ce0ffff144c
0e070ee3178fea59
f81febf1fc1ffd31
f83ff56af83fff39
87ffef4683ff0f4f
87fffc2987ffefbd
869fedf1fcc814f8
b48986f1515d96a9
0080fa3402f8eabc
e083fbc400c6fbd0
6000e93f0000fa6b
ff010e81f800fe0b
fff10217ffc00c43
1e0000fc1fc00f1e
fffffd5d3c10f53e
13ff052effff031f
0000e81100841702
ffc3136fc401eb60
3800078fffc117cb
78001074300016aa
f83ffee1f813eb39
c7fff94ffbfff9aa
07feef7b07fff4df
079f0eaf039e052d
fffffdedfffff8da
0400ffe827ce0548
f80feb2f0801e788
ff3f1102f81ffae7
fffff8babffff90b
1ffffc171fffe92c
cd6c0800f8f53d58
84523cd08dd1e9d9
00400c8380781139
000005f90060f611
40000d6e0000f20a
e3830eefe00108d6
fee0ff60efe10c91
0000fb200800ff26
fffbf83b70000468
3ffe1783ffff05e3
0002f84c00ec0f09
e043fcf20001e908
00001441e041151e
e000faa5000002c6
fffff0a4f803f0c6
9ffffa85fffff3d7
07fc0db00ffe062a
0000fcfa00ccf4d9
60f010a100c1fa37
0000e8ae00e017f5
f007f0ae0000f0f5
ffbf13cdf807ede9
3ff8f1573fff0ba7
3ff8167b1ff0ecfd
7281c9c9d2c7a744
da82ceb4671936cf
003c0af280fffd68
c03f04b6003f05e3
c007edebc00f0549
c3c30156c0070896
0c200cc9c7e10770
7000f8f8180005b8
e00307dcf0001452
687c03b9e07104f5
000ef3e3007cfc48
c02314780003f03d
e004124ac021f5f6
f0070b0be00618d5
fff7e9ccff071280
1ff91255ffffe7b2
00f80e611ff80603
0000fa0e006cfc28
c078f22d007004b7
0000e9590078f979
f007123b00020f90
ff83f629ff87f028
1fc0fcf03fe0ef8a
1c0003900fc0ee69
004cb4ccec66bd33
56e89f3bf6bca8a2
003f16e0807ff562
e03feabf003f1848
c1ff1762f03f1236
87e3eb7ec3ff0010
0e00fdcc87f10826
fc0e114c3c0c140a
d003f5cef847ee05
e07802938031fee5
81fe0d1de17cff7b
801f038f803ffe7f
f01ffb09c01f0967
ff870703f80ffe25
ffe3f27eff83f1ad
1ef0132bfff10a42
0038f00000700769
007ef732003c11ef
807f13f1807fff9a
800f075f803fedc1
ff871416ce0f16a8
ff83026affe7013e
04e0f2a33fe0e8be
0000f31200001800
c74d98f93053e205
1e6d04d0460a32bb
c01ff8cc003ff6fd
f83ff4c0e01f161a
ffff0bedffff0ee3
07fff1a28fff10e6
0400eff6068103b4
fc3f07377c0ef2e3
f01fff3cf83f127a
c3bf008ec0171154
cffffd9cc7fff293
1c1f0b068fffeec5
f80fed0b981f038f
ffc70d62ffcf01d6
26c1f757bfc3070b
0070e7a900600783
003c07a60038fffb
c43fed80c03ef654
d3ff0320ffff01bd
878f08bd83ff139e
ff87f5908f0712dc
3f810da9ffc3ebfa
006016b620f0036e
0000f8f30030f458
173775bed4c28c4c
00c7ce5865414820
c01ff176801f0216
c71fedb7c00ff932
ffff17fafffff823
01f809101fff10b8
000017c100000380
fc0313dd6000f521
f83ff6bff83ffac0
c3ff158bf1ff1156
0fff020987ffff5f
3e0e18110ffc022d
fc07f9983e0fea18
fe43f04bff07f907
1060162f1ce11032
0038f9720030fa6b
e3bfeff5403ced4d
cf3f1724c79f1073
fffffa7ffffff168
07c708be1fff00bb
2e01169907831246
3800fe6ffcc102e3
003817b50038ef9a
c03fe7d8003e0669
45a282320fd76495
e8fc8a85066d4124
84afe740823f0184
dfc7fecec987ec1f
bff1f622fff3f5db
0cf80d832ff8f747
0000ef530008f0d2
e003ffb0c00307ee
ffbffe3cf81f0d4c
ffff16e0ffff01f1
07c0fec407f1eed2
2e00f17206000a97
ff87f9357f02f15e
ff61ea37ffa3e7e1
bf38f76dff781217
fe1f17411e3cf066
ffffe9bdfffff808
0f03186e878fe99a
7ffd061a7ffbf57e
03c017313ffc0b53
00000a300000ef3f
f8200c39780008ed
801ff45a807f107a
efbf0f7d811ff34d
500306aed7b319e0
430241c58795741f
bffff6dfbffff4fe
1fc3f3339fcffe45
17f0eef11fc109c6
1f7cec080ff80d81
1c0e08a93e7ee850
d003f5b49807ff18
ffdf15b9ff07f2b6
3fff039bffff0e44
03c006e517f0fe4e
0000046d0000109f
ff8117fcff800aff
7f8113a2ff81158a
7f9f11c37fb8f4d2
ff9ffe1eff9feabd
fffff9a1ffffecd6
0300103211c10acf
eff0182a0700f8b0
03f0077c7ff8ebd8
0000f74500000e67
ff3f0b65fc00146b
999ffa759dff0086
cfffff4f818f103a
d4cba640db06eab3
81a21ee63ddb3c91
3fa016673fff0614
7fe1fad63fe30d1f
17f0fc713ff004a6
3fb8f9a70f90fa11
fc3ffbb67e3e13c8
fd070656fe0ff3f4
ffc3ebffff8704bc
3ff8fbcefff10859
0ff8128e3ff8e868
0000f8c1000006ac
f1c1ea15f881efc1
2780f7c16380f03c
7f8004e87f80eac5
7e00ec1b7f800f54
78f912be7c71eccd
0180f9ae31e0f422
cff0128d03800e8c
3ffcea71eff8ef5b
07060250130cea3d
ffbff7e6ff870661
bffffd45bfff0e37
1fe312753fe70b40
d479670b79ed6c5f
9b82c3fc21356c60
3c0003693fc010e4
78c0f2c93c00062f
03c0febb71f8ff35
0400eeb902800e4e
7c0011bb6c0015f3
ff070205ff0fec4d
ffc10307ffc3efcb
3ff0f8a83fc0fc87
1ffce9833ff8ee29
18060dde1c0c156f
e04110a4f0430a6b
0080f62e0000e8bf
4780e9f243c0ec79
7c00f5770e00f750
f8780f397c00150a
03fe0775f1fce89d
0790042f03c0e7e7
7ffcec660ff807b8
0f8610253fccee72
ff83e9afbf83ea2c
7fef0f223f10f367
3cf20e1c7ff611b6
534e3a7cee36ea0f
33f955ac3d8962f7
000018823e00ffa2
f860119778000cbf
03e00e24f3f8ee6b
0000e97c02000c55
fc000dd6480011a3
fe01eadffe03fa49
ffc0114cffc1ea47
0fd0109a3fc0fce8
0e7817780ff0fb57
3806ed453c0c106c
f07f0529f87ff007
81e0072f806f07a9
03c0ed2f83e0e737
0c00eeb404000968
f83f0486f800f711
c3fff9b7f1ff1365
07c0096703f60ef6
0ff8ea77058004be
0fc0f6467fcc0a9d
3f8009a50fc002d3
7c00104f3c000dcf
7c78ea7ffff0ec1a
cbf473263d67e399
4d35197e9b913388
000017a902000052
f9ff055cf802e735
83fff501fbfffc31
0000ff5b03fcf474
f8030b5888020c62
f001e7def8030681
fbe0e9be780016e1
03e0e9e173e0f976
0000ead4020017f8
f81ef06d780008af
f9ff15fff83ffbe9
83ffe96afbff16c1
03e1e8d983fff172
0800f3570000f3d4
f83ff967f8030af7
f3ff1694fbfff7e1
03e0176803fc0061
0bf0fdfa01c00703
03c017a703e008e4
0000f7c703c0e778
7800f20a0000eb88
f83816eff8301416
20f8e751f8f9eb00
00020747000018a2
e0030a5a2000082c
e0010552e00b126e
fc03eea3f003f1a6
fff3eec9ff0312c3
3ff817a1fffb0956
0ef8e7120ff8fc54
3000f00908080b32
f073ffb7f803f12d
03f80032c3fb174e
0780065e03080411
dff9e7eecffbfd1c
0ff0f6c807f8ec3c
3c0002e43e08fd88
fc030843fc03f331
fffbf6d0ff73f049
0ff80f301ff8f119
1ff8eef10ff80336
1f880e151ff8eee5
fe03fe701e00fec7
ff83077aff030cdf
d5876a1d0d3abf3d
5ed9fbbb680a6125
707c05f8e87f046f
003e066e007ceaab
c003001700000baa
c007eff5c003fd1c
ec030bb6e0030c4e
ffc31325ff03edbe
3ff0f995fff908e3
0000e7c00ef80bc7
7006fb280000e77b
fdff0967f83ff543
83ff02e5fbffe91b
07fe142303feff97
2ff80ecf8ffbead6
0680097607c011da
780001990c00180f
ff031773ff03f54d
fffff292ffb7f438
1ffcf071ffff1666
3ffe075b1ffc0a75
3f80fc483ff01163
7c02098d1400029e
ff830fe6fc010793
f78617ac147754c0
831ec14a5bf5a2e0
f83fffb5fc3f13c7
d03f1768f03f02c0
c03f1144807f04cf
c34ffb08800fe918
8e03edd1c7070600
ffc1ea41fc03f85f
03f006a6fff017ea
000013a60070030c
f0070ba7200ced76
fffff480ff1f0f15
13fdf47fffffe7e8
0380fe3a03fcee7e
4ff8f14707f0125b
0000f14607e01833
7000fa76000005e4
ff831894ff83ef08
ffd11669ffc30bfc
3fc00f063ff00a8d
1f8000881fc0f57a
7f80f4e13fe0f517
7e0006733e000e60
ff81e950fc010ccb
9fc081f6635d8bbc
5435aa871893accf
f81ff032fc1ff966
f83ff7c1f83ff8b2
87ffe91c83ff148f
87ff0e0287ffef76
8e03065e868709e1
f8e1ead3fc01eae4
0070105cf1f0ea1c
000cea990018ee5e
ff07f227f10f07ab
feb3eb8efe07102b
7bfc0e61fdffec44
03f00ee803fcf09f
07f8f26303f0098b
0000e71000781528
e187145300000f71
ce010b76e78306e4
7fc010ab3c80105e
3fe0f6027fe016e1
0b80fc080580ef4e
7f88f20437c0e886
7e0204bc3f00e98f
ff831904ff0307dd
252cc9faedb915ae
11c6ce49843b1a8b
f80f16c8080103f8
ff3f0b72f81ffa29
ffffee04bffff590
1fff06d31ffff6b5
1e00024e1f0100f2
fc730fd53c000e62
13fc0b66f9f91416
8f0e07ff031c0626
ff870338ff8f00cd
fc010d37fe03e703
7bfc0bb5fdf817e5
03fc09f203fc0f07
00f815e000f00cb0
000c098c0038f024
e3e707bbc00ef998
0401ecb8c3c3fa07
f94017820000f45f
00e0f48f71e018cf
0180157c0000ef4c
4780ef3943800c11
7f0008a44f0018a3
ff810ceeff81180f
a5b548e183f1b7f9
cd8359b57f896bad
f007e80900000956
ffbf0592f807fc24
3ff8f4623ffff55d
3ff8e96d1ff0f598
3c0013e53e00eaea
ff7ff4d5fc00ffbc
a7ff1445f3fdebaa
1fcff2350f8ee981
be0304b2ffc71700
7800ff0a3c00fa55
fffdfa11fd3114c3
07fc14bc17fc091e
0c78edc4067c06ab
101e1908083c0732
c3fffd66d3fffec3
000009b783e30ff1
f8a1f038000009e9
00f80356f0f10ba5
00ee0091002017c1
00c0ec73c0e0fd12
0000130200000046
f8810dffe800e883
7eed1498fdaded18
770c938a4efb4910
f007f6b80002f1fe
ff831120ff8711bd
1fc0ec743fe0ef38
1c00ff2f0fc0fa4b
7800f53a2800106e
f9830218780001bd
e7fffff7f3ff0a43
0fc0fc1807c4ec52
3c00007f3c001837
fc00fc0c78001701
ffff00d9ffb3044c
07fce7febffc1693
0e3e0227073c0ac2
f8fff9d0fe3f1709
81ffe7c7f8ff0cac
0008e8f201fd141d
fc7f042504060fd9
107e1695f87ff822
00ff06e1003cf67d
00601312807f04fe
00000eed0000fc38
e0000927c00000d2
b61d1d368148d45f
4752b86ccde3d7d2
ff870e6bce0fe9d2
ff83fc99ffe7f110
04e0002f3fe0ea6f
00001074000018a0
e0000e5c00001793
f9db086be00117e6
03e0ed48e3f506c3
0000f7120280fc72
7800181b6800ed24
ff07ffc9f10012d5
fffbf280ffc30d0d
03f8fff63ff8fe12
0600ee5903101211
f87f14fffc0fec57
01fd0da9f8ff09a8
000c06cd01fcfd8c
f83f0c4000060a3b
f07ffc78f83f13d6
80ff125be07f177d
007ffdc2807ff5f4
8007fc13003ff40d
c03ff013c02700de
d979dec610c71ea2
ba6797bc02992ac4
ff87f7cb8f070551
3f811535ffc3ebbe
006015f920f0ee1b
0000e9030030eb36
c0071540c00617bd
feff157ae407fec5
01f8ef27fdff0497
0000f6fa0000f165
e000ee190000077a
e383fed8f187f5a4
fcf1185eee03f948
01f8f44879f807ab
000015fc03800efd
f831179fcc00f44c
e3ff049bf07ffe28
024e154b03fffc63
80030ed900020222
f83f1545f81f06f8
d07f04d3f87ff11d
007f00f2807feb53
817f09bf807ffd22
873f11b6837fe824
8806d1220eba2afa
ac8f41cfa50c66ec
2e01e7af0783f7e9
3800ebccfcc1ed7c
003804940038ecac
c03feda4003e0a4f
cf0ff550f79f10a5
fe7ff573fe170aa1
10fcffcffcff1398
00040e3b007cf925
c00fea9a8007138c
c0431206e8c7e93b
003004c400000891
41fcea7d61f818e7
00000fcb00ec0adb
f817ec590000eb5a
f7ff0258fbfff019
062eed2987ffebb9
f803fbc308060dbe
fc3feb7cfc1fe751
ffffeb72fffffdda
83fff27fbbffedb3
8ffffe7b87fffcd7
9fbff41d9ffff516
27432240316e1d76
9998ecaa93a53e14
0000f45c0000ec91
f820170d7800f4bb
801feafc807f18fb
efbfec67811ff6ce
df8f081cffdfeead
fc330d771e030eb4
79ffeefdf8790c4f
003e158300fef0d3
c02feff3800f089d
e06707e6e87f1550
8030003a00000ebb
e3ff0194e1ff1270
0004ff7401fc126e
f91ffd3100020808
fffff10cffff18f8
0e1c091d07fd16e1
f80706ee0c0ce9ad
f803ff90f807ea04
ffffea75fe1fea1f
07ff09217ffffe14
0edff2bc0fff04b5
300004751cff0f84
09f1c6218b060273
ffaee02429f10eba
000009990000024e
ff3ff276fc00ec73
999ff8ae9dff0715
cffff45a818f1843
0f01e729cfc30c32
7c00fda93c0001c2
ffff0bd7ff39ff31
15fffc76ffff0eb0
051703f2031f07ea
ff3fffc3cf3f14bd
9f1f06909f1ff9fe
fffff5fdffffee3a
080e10431ffefffa
fc8704f60007ed5b
b3f90942fffff9e3
0000053000f8ed76
e807137e0004101f
f803e817fc031179
f3f10a8df903094d
07f0ee0eeffc0a2b
0400e9cd0fe01237
702018b718200933
a374163c4826c40f
aa577f35dee4c84c
0706f18c130c11ad
ffbfe7e0ff87fa96
bfffffc9bfff10c2
1fe312c13fe7e7c1
0000124a00c0f39f
ff00f29b0000ffec
fffffcfcff970e44
3dfef039ffff1361
0797eeff3bbf0786
ffbf0712efbf18a9
ff9f05e3ff9f022e
fffffbcabfff087e
3e0ef89c3ffc0935
fc47ed3b3c06184f
00f81245f8f312e7
0000efda007011d8
c007f329000015ac
f00309f0e807fa24
c3e1122df1031518
07f006cc47f9f3f8
000002c20660115d
f83fe87a381818f0
d1dc14a8fffc03d8
afae2e057bedebdf
0f8617ba3fcc1752
ff83ed90bf83e82a
7feffa9f3f10ede0
3cf2f6b77ff61568
0000096700000876
e782f42c4100f844
ff01ecf8ff83e941
7ff8feef7f18f3ca
17c007237fde103c
1f80f41c0f82f09b
7fc0e9b87fc013c4
3fd0ff8a3fc0073f
3e0c00073f90f345
fc23f9cc7c06f584
f07d0d91f87be8fc
007e0fd7007ce876
8007074480071456
f827027ac80309f0
c3f7e88cf1ef0fbb
07f0fbc687f80b9b
000005680708ec54
ffbf1561ff1e1230
d30659d5903516b0
045c689d48b1e7d5
0fc0edb97fccfdd4
3f80eda10fc00254
7c0015393c001362
7c780002fff00c82
000c03a4003cff7f
c7c3f447c3c70ea3
0e00e9d38781f0dd
fff015397c00f4ed
37e0fdc9fffee9a4
0f80064107c00246
7fc0f0a43fc0f3f6
0f8011a037c013bc
7c0011b40e00030c
fc1300d07c000f89
f87f13e9f83f07b1
83fffd49f1ff14a7
80070351827f113e
f83f0042880ffd67
f3ff0893fbfff77d
07f8f3cb07f80100
0004f943000807e7
ff9ff983fc07e78f
0cd8fa28c6153a8f
cc08cdb79a7bd569
03c00fca03e0f17a
00000e7b03c0117e
7800eeba0000fe9b
f838ea9cf830fab1
f9fff609783e004d
83e3ef03fbefe7f1
0000e79c020000de
f9c0e93b7800f249
03e0010afbf8f4ed
00000ca603c00bf2
7be0f81709c0133e
0200070e03e00afd
7800fd0b0000fd77
f803f7d1f8000475
f83ff484f81feb26
f3ff09c1fbff0c54
000710e403ff113d
f817f6c80807f7da
f3fffc9cfbfff3a8
03f80c5503f8e961
0a0403a300081041
f80114cdf002f1b6
8fb06ceaa8cd67c2
04e0d37113731454
557ec23e82733b47
b5c78b1781f04f04
fe0300003f800000
fc030000fc030000
f8fb0000f8030000
01f80000f1f90000
01f8000001f80000
0000000000f80000
e003000000020000
fc030000fc030000
ff830000ff030000
fff90000fffb0000
06f800001ff80000
00f8000000780000
0008000000f80000
c003000000000000
ff830000ff030000
fff90000fffb0000
1ff800001ff80000
3ff800001ff80000
138800003ff80000
0f82000007800000
fffb00003f800000
38780000fff90000
d32b4e2c36450de7
2a45643a6a3ec755
060010811fc0f72a
fc030a670c00fb6f
fffffbe6fc07f2bc
00f8021dffff051d
00fc0c7e00f8fcf2
000c01ae00fc045f
c003fddd0006023e
fe03f409e003f985
ff830485ff030414
7ff01021fff102ca
003801653ff81204
607e1312007cfe3d
00feff5380ff0e7b
8003ff7d008ef7f1
ff83082cc30308ce
7ff003bfffc10b49
07c001fb3ff009da
3cf0fdca04000517
30c8f46f78f81163
0000f24200c000b5
6000076b000007fb
603c04b360380bef
745a3fe4eec88f5c
44bed0234a62375f
0600fe52bfe00ea2
fe03fc3f0c00f259
fffffa18ff07030d
3c7e0b7dffff0228
017e02df117efd8c
007e042c017e038e
8007fa7b000f05cc
c003fc28c0030457
e70101c2e3030f29
7ff0f429ff00f82e
1e18fd0d3ff80ce3
fc7f01cf1c3c05f4
90fff84cf8fff439
0007fc9500ef0aec
c20105c4000310b4
6ce0065fe6c00a3e
0000f78830e00b0b
4000084e0000fcd7
607c0867e8780a5c
0020f0d20060fff5
c000ffb8800006ab
c01cf376c010fe0d
24c3e6317c56e53d
8cd1c28bedf7e351
01000b183ff8fdd2
ff030a621e0005eb
ff13ff2cff030b3d
7f3cffd2ff39ffe2
ffff10087ffeff3d
8ffff88a9fff0f9c
9c6f11f49f7f08bc
80030c248047ffcc
c381008880810f96
fff0fad1df80f20f
3f9c10c2fff80c25
fc3ff1553e1ef3b4
f8fff6effc7ffbf3
00effca400fff65c
8001f91f01c7fbbf
c070015b8000f8f7
0168fac96078fff8
8600f2510000fba7
fc7f0701cc3f0a1e
903f02cff83f00fa
c03f0b65803f029f
c10ffc49c03fefb9
95c40cef00f13a96
d3083d4717ac43d6
2780fd9c3ff805ab
fe03f1f92f0000db
fc010f84fe01f719
ff98ed01fe00fb3f
fffff7fafffe0dac
1efe11a40ffc03b8
303f046a003ef2ad
ffff043ffa3fff2e
80c11373ffef1782
0000e9070000ee62
6800151d6000fcf1
7c03f3bf20001440
f87f1008fc3fed92
01ff049bf1fff776
01e7001103fffd8f
8430011b0201f612
fdff0af1feff0d0d
00070be4009ff04a
f83f0631c01ffd82
f03ff89bf03f0c1d
dffff3e59f7ff821
9fff05c49ffffa16
d6080068d2f346d2
2554900753162a61
40c4fcd10080fc05
0000fd5c4082fd05
f800fecce001f42f
ff800844fc000bd2
7ff00a7fffe00148
1c00fa4f0e6000fd
701804891010fcc1
e07f04f4e01e07db
00e70b4af8ef03b8
0000f03c0001fc7d
c000119280001477
f000fcf6e0001249
f83fff22f813f41a
c7fffd3ff3fffc8b
07fff62c07fffa3f
061b081f039e024e
fcfffe0efefffacb
0002f48f387ff22c
c003f85f0001f009
ff3f0d23f81ffc78
fffff3f5bffff7e1
3fff0524bffff8e6
e6ecac2aa540c326
e62c282d50c9617e
0040f8c2804008e4
0000f7bb0000033a
e00005b74000056f
efc109a2e003f5bc
3fe0ffadfff1ff71
2c0814091e30f84f
f807ee04f80c114b
c031fee4f00706cd
e07cff7ae0790292
003ffe7e01fe0d1c
800f09668017038e
f00307fcc00712d6
fffff4f5f803f697
9ffffc66fffff858
07fc0ac10ffe035b
0000fecb00cef95a
e039f94e0003fc38
602eedc0607f13f0
cf0f16a78007075e
ffbf0a0eff9ff6f9
1fc0f4053fc0f649
0000107300c018a0
b1c1568a66de7c1b
b51e46fb540a4aa7
c07ff893807f08a3
800f039a803f03d7
c0070527c007f65c
c7c30601c10300f7
0b8003d9cfe006d7
0c0002c90600eff5
f82f1279fc1f0736
c0171153f00fff3b
c3fff292c13f008d
8fffeec4c7fffd9b
980f038e0c3f0b05
f807063cf80f0016
fff7f37dff070ec1
1ff90c16ffffecd3
00f80b220ff80444
0000fc0f006cfda9
c010f7ae00000318
e3bf139de3ff0320
cf871007870f08bc
ff83fa5aff87f689
006015f83fe0f589
00000d6500201521
63f7f4b8f9183c2f
cba7df14ff0b1890
c03f0277803f12e1
e03f0ce7c03ff4ff
c1effff1c03ff931
87e305e7c3e7f29f
1cf003798ee10365
10001013000017c0
f01f015df007f226
f3bf023ff03ff6be
cfff008ddffff6a4
0eff022c8ffff556
300ffcfa000e1440
ff070ea1f00ffe36
ffe3f99fff83f91e
1ff00b0cfff10753
0078f29100f8059a
007ef9e3007c092f
80170f92801fffbb
c7ff076ee7fffa7e
0e031245078708bd
7f8009caff81f429
003804930070f60c
c03eeda3003c0a4e
16dea1fa518e0dfd
17c4c12810cd0801
e01f0d2b801f0207
f93f0bd4e03f0bf7
c7ff0c47ffff075e
07f3035587fff523
0c68f0d10670f3e7
300007db1000ef52
f01fffedd003f98f
ffff01f0f1bf0ce7
0fff023affff16e0
00000a960e7002ce
700618d400001249
ffc709e3f8070b0a
bfe10713ffc303cc
0870f13a0cf00664
003c04d70038fffc
c03ff161403ef895
c3ff0271c11ffeab
87fd05eec7ff0adf
0400ef3e02801730
7800011f680008ec
003c04158078f5bd
c31ff335001e06cf
ee1d1821cf690e80
1fd89b09ffaf193d
c01ffad3801ff5e7
ffbff9a4e01ff2a8
ffff0bd9ffff0ddb
03e00d8007ff0811
0008f44400301352
f80ffb61fc0f0bae
f00ffa4ff80f089d
c3f70c8ce1cf0c47
0ff0fe4d07f1f473
3e0814020f3001ee
fc0ffba9fc0cf31c
ffc302bcff870702
10600a4fbfe1f27d
0038faf30070fbfc
c13ef316003cf47e
cf3f0fa5c33f0ce4
fffffdaffffff5f9
07f9066f9ffb004c
000009210640f81f
f821083a1800068e
863ff50d9f7f0714
dddff459809ffc4f
3c0fb2711909bd40
8ac6ab0c715fcc1d
c00ff2bf801ffa33
ffc7f8bcc787ff9f
3ff8fa18fffbf7f3
00e8f3b30ff80af2
0008f6d20000f314
f80f076de00fffc1
ffefff6df80f076d
87f3fe0fffe701e2
07d0ff4507f0f2c3
3e0cf0990e080728
ff07fab87f0ff6ff
ff63f1d8ffc70d61
3e30fabe3f610e18
fc3e12d21030fb2c
fffff43ef9fffad9
8f9f10c5879ff12b
fffffc1ffffff4f9
07f8058d3ff80914
040008a106fcea3c
f8bff7e5b80706ae
ffffffc8a3ff10c1
a3eff118a7ffe7c0
64d9dd94f33e96f5
bf983477b1626086
9fcffe96bffffc1f
9fc306b79fc7f674
0ff80a421ff1f242
1e7ced211ff8f329
1006ff29180c055a
f807075dd003f895
ffff0122ff1ff5e7
1fff025cffff0a25
03c0046603e0fe95
0c00033e0000094f
ff810c5dff80049f
ff810e63ff830cab
7f1c0df47fb8f7d3
ff1ffe5f7f1ef38e
fffffab2fffff247
03000c3313c705cf
7ff00f7b0700fa61
03f8041d7ff8f3a9
0000f96600080998
ff03e9ae4806049e
000804930058ecab
43f3f7cb01200493
a886acb2151dcee6
d106cc402b710ab9
3fe7060f3ffffe06
3fe103173fe3fc17
0ff0fb521ff0fd02
3f3c0dd91fb8fc28
fc0ff7857e3efcc7
ff07f637fc070467
fff3f3dfff8702ad
3ff8fe3ffff904ca
03e0fb561ff8f089
0800fa820000034d
ff810aebff800bdd
7f80f8e27f800e53
7f8003097f80f2c6
7e03f3fc7f840a75
f8fb0adffcf7f097
0180fc9f31e0f743
cff0097e0300084d
1ff8eec2fff8f52c
0000f8960328f25e
ffbffa47ff070512
bff8fffabff00e23
9ff80ff2bfd80c81
4b5bbe4bf9377b47
b956822e0f473987
7e0002ef3f800013
7ff0fca27fe00277
07c00b0537e0ff5c
3e0010f40e00f49a
fc0ff6b57c0409dc
ff87016dfc070397
ffc10228ff83f57c
3ff8f0797ff0fc7f
07fcef343ffcf4fa
0002089f0404f962
f1c10ca5f84305bc
0180fb3f0200f50f
7f8002097fc00229
7c00f8e83e00f8c1
f878089a7c000c3b
03ec053671f8f21e
07f002ff0380071d
3ffceed2cff8f53c
07860b8607dcf1b3
ff83f71f8f87f13d
7ffffcbf3f9f0cb3
3ff7ecf27fff0e49
8b3803c393d5c194
681b8fbae7c4c12d
7800059f000012c3
fbf0f60c79c00d08
03c008f603e00985
08000de40000f53d
f8000819f8000977
f803f4cff8030572
73c00b5df9c1f028
03f0ef2203c0fe09
03fc107903f8fc88
0806f3660004f8c0
f3e1f03bf9e3ea14
01c0039f83c0f84f
03c0f77f8bc0ee88
0800f8480000f7b5
f83b0397f800f932
f3ff1065fbfffa42
03c006e803e60a27
0bf8f16801d005b4
03c4103803cc0765
0801fbe80002eee9
7800f66b0000007c
73f8ffd37bf009c3
138800003ff80000
0f82000007800000
fffb00003f800000
38780000fff90000
0002000000000000
f8030000f0030000
f3f30000f1030000
0ff80000c7fb0000
0c7800000ff80000
0002000000000000
e1fb0000f0030000
03800000c3f90000
ff83000007820000
fff90000fffb0000
3ff800003ff80000
3c0000003e780000
f003000038020000
c1f30000f0030000
03f80000c3fb0000
0380000003f80000
ff03000007020000
ff830000ff830000
6ff24488fca79f15
12dc2ad2982f03a9
30c8f46f78f81163
0000f24200c000b5
6000076b000007fb
603c04b360380bef
f80ff5d7600e08df
ff0f0e64fc0ff294
ffff05d7fffff4da
0ff8fdd59ffb13f2
083807e30e78ee93
f00ff85e300cf70a
c1ff0ebff07f0028
0300031283c90053
4fc018320780025f
07c007a75fc00c9b
1e00feb90fc0fa49
7c00f5e23c0001f5
fd3ff5c3fc070604
fffff352ffff0ff7
0ff802378ff90c81
1fc4fe691ffcf2e2
1e00ff781f8009d6
ff810bb7ff81e950
6b470c50b381c552
bc76a5541e50fe45
607c0867e8780a5c
0020f0d20060fff5
c000ffb8800006ab
c01cf376c010fe0d
e00f067fc00e07bf
ff8ff3dffe07f1e4
ffff05c7fffff40a
0ef007881ff0fb16
0008f00c0010ed01
f83ff884f00efcd9
fbfff42cfdff06d8
03ecff2883ff01d6
8fe0efb707e00cec
07e0096b2fe0096f
0c00091f0fc006b7
fe00f87e3c00007a
ff9ff889ff071154
ffff0e07fffff603
1ffc06e63ffff2c2
3fe40d443ffc043c
3e0005943fc0fdd9
ff80ef213c0001ef
04f07333880d7262
56dc7256b87f4272
fc7f0701cc3f0a1e
903f02cff83f00fa
c03f0b65803f029f
c10ffc49c03fefb9
c6030551c207f3b6
ff83f33fee030707
7ff00ddbffe1ee82
003001cd02f00437
600cf39700000d17
fe1f0a56f00f0788
fffff059fffff6d1
03fcf6cf03fffa2f
07f00afc0380ff4b
07e010944ff0f6d8
000003d50000f657
ff03f5c97000fc97
ff83068dff831145
7ff0066effd10c4a
1fc0fa9b3fc00927
3fc0f9181fc000a9
3f000ba13fc0f732
ff8013553f000b81
7e9a7a3fb19735a5
381a1416c2244741
f83f0631c01ffd82
f03ff89bf03f0c1d
dffff3e59f7ff821
9fff05c49ffffa16
9e0708229fcf0842
fc01f0859c03031f
71f0f46dffe1ede2
0018f7af007007dd
e00f044c000cf30a
fe07087cff07f778
fffff611fef3f53f
03fcf8ef33fc0c22
03f0050c03f00929
00f00cf907f8f5a4
00000be20000ed41
e7830445e1020fa4
ff8110d5ef81f3c9
7fe010e27f80090c
07c0f6ef3fe0f8e3
3f80ee470f80fd89
7f0006e57f80f595
ff8307bf7f00f2df
d07e774498c1eb49
818661a2f8c6a2ed
c003f85f0001f009
ff3f0d23f81ffc78
fffff3f5bffff7e1
3fff0524bffff8e6
3e000ee63fff0a13
fc01efa53c00021f
f1f8f24df8f1efa4
001cf55f033c0847
ff8f004e8f0f034f
fe03ed44fe07f5f8
fdf91166fc110938
03fc0a3873fc0856
02f00a2103fc0753
0078f4d500f810f1
000efb49000c044d
c3c3fc48e1c704bc
0000fbef8601f389
7be00d9f78401213
0040f7ed23e0f91f
0180f5ef00000dbd
4f8012844780f64a
ff80f4e07f80f505
bc751edc0f4f44aa
c3f4cd128e9da670
cf0f16a78007075e
ffbf0a0eff9ff6f9
1fc0f4053fc0f649
0000107300c018a0
60000e5b00001792
fc03eae374000f56
f3fdf4ebff7bf816
0f9eeec207fe0f36
ffc712019fcff676
3c01fc36be030343
fdf91056fc000828
03fcf49ffffdfb92
067803ac07fc0b2d
003c05430478f2a5
c1fff078001e0f89
83e30be2c3fffe97
0000058a00000638
f0f00786f800f529
006012d2c0f00247
81e0fde300e0f98f
008000b780c0f194
6080070800800057
e517b3c43fee65d1
75c04c05841bde9f
cf871007870f08bc
ff83fa5aff87f689
006015f83fe0f589
00000d6500201521
c000098d40001244
c80300bec0001177
f1ff0774f8bf0496
03c4f153e3ffff98
2fc0123807c0fda9
3c00fb663e00ffef
fcfbf581fc00fd8d
33fc0bb4ffff008a
033c083303fc0f06
2c3f103a023c033c
f8ff05fdf87ffb31
01ff0a4e81fff098
000405e80000ee73
f87ffa33ec770336
007cfa5e907d04d2
80ff035f007e00f1
0040fd8900630ec3
0000079e0000fd69
7f90acd21d00f5e6
f7270322c45a5e8e
0e031245078708bd
7f8009caff81f429
003804930070f60c
c03eeda3003c0a4e
e02f11f1e0ef11ce
c0030f9780030a4d
e3f90524f153053c
0300fd7303e0f5d9
5c0010480600f923
7c0010f25c000f1c
fe53080efc03fc9d
33fcfea3fffbf501
03980e4203f80027
cc1ff1c80218f34a
f8ff05c9f87f0aaf
01fcfe8d81ff09da
0006055c000c038e
f83f0e47e83f0a31
e07f0c1ef03ffdb9
80fff8e5807ff154
007ef81e807ffe53
803ffd34003ffade
7f7d119260fcd680
1117d1f11f96cf98
0400ef3e02801730
7800011f680008ec
003c04158078f5bd
c31ff335001e06cf
fe3ff741e6ff0e16
f807fee6080711c1
d3fb0a42fdff0d99
07fcec5187fffff6
be00f0550fa0fc17
f8000cc6bc001836
ff03fad9f8031700
fffd00d8fffbf491
07fce7fd3ffcfd83
0c00f81d06040efd
f07ffe89f8370c1f
03fffd34e1ff027c
00060163004c0d3c
f81f04398003083a
f87ff74ef83f0ec6
807ff084d07f0344
007ffd73807f0073
803ff88e803ffd83
615ebaa08c3bb832
7923827b2a2840bf
000009210640f81f
f821083a1800068e
863ff50d9f7f0714
dddff459809ffc4f
831f0d16db7ff65e
fe3f08c22e0ff701
fbff0bd6fdff0cbb
02c8fc7103fcf368
000002fb0000f8cb
f803181a7803ed23
ff03ffc8f303fe09
fffdf5fcffd10d0c
03fcfff53ffcfe11
0000f2bb000409bc
f9fff63af813f52a
87fff43af3ff0149
000606cf06fef25a
f81fece29803fce4
fe3f0ee6fc3ff4bd
f9fff214fdfff043
83fffdb883fffa6f
8fbfff2c87fffe28
14a833356994599d
e2318076ce4e584b
040008a106fcea3c
f8bff7e5b80706ae
ffffffc8a3ff10c1
a3eff118a7ffe7c0
020012490311e902
fe0308225e0505cd
f9ff0496fcfb1579
0060f16411f8ef26
0000f6f90000f6f9
e087f10ce0000779
e683fed7e187f5a3
7cf0185dec01f947
03f8f44771f81008
000007bc0000ffc5
fbff0f79f81ffdf2
07ff1162fffff74d
0c0cf5ce07fcf1ca
f807f035380703af
fc1ff34ffc07ff61
ffffeff3fffff036
07ff02f637ff0722
0f9ff80d0fff02e6
45c2d94d488975a2
e3baea200cdf945a
0000f96600080998
ff03e9ae4806049e
000804930058ecab
43f3f7cb01200493
0fc009e34ffff1b8
bc0001739e00eeba
ffffff9dfc3107a8
007cf92470fcffce
8007030e000c0e3a
e04fea99c007138b
0001069cc0c7e93a
413004c300000890
07fcffdb63f818e6
0004feb5000c0c74
fffffbd4f8070377
03f8f387ffff0c79
0000078f00080481
fc070b1a68070baf
f803ff41f803efb8
ffffef66fb9105be
0ffc0c786ffefda5
0f80f2ce0fc00ae8
fb4163b89133dc87
4a60da2b75386b3f
0000f8960328f25e
ffbffa47ff070512
bff8fffabff00e23
9ff80ff2bfd80c81
06c4f96f87ecf72b
380100c30c000b8b
ffff0ac5ff01f84c
3e7e10a2fffffdad
811f03eb117efc57
cf7f09fe872f089c
9f23fb9fff7fff54
dfb3055f1f0005bf
fffff9befffffceb
1c060b9f1e0cfc0d
f8f30b98fc07f5bc
00f80c59b0f90e66
00000bfd0000f7bb
e807fb55c006f80a
f0030dd9f80307f1
e3f1043ef1c3047e
07f0f6af07f804ad
080001f307c0f51f
a110dae25114cd2b
0ea84abf737607eb
07860b8607dcf1b3
ff83f71f8f87f13d
7ffffcbf3f9f0cb3
3ff7ecf27fff0e49
0000059707e00f02
780001c1000005f8
ff93ed72ff83f7cd
7ffe0f32fffdfc9d
bbff04573dfff4ba
8fbf0d7a079ff56f
ffffffbfffbf0453
bfdf02dfffdf0374
3ff8f686bfff029f
3c06f8153e0c0018
f873f2fdfc07fc0d
007cf057f0790ab2
000610e3002c0b18
c80307b1c00705c5
f80707b1f807011b
c3f1081ef3e706f4
07f001ad07f0fd67
080003190400fb44
cd1f397fc65bb00e
340f7ec67649c88d
03c4103803cc0765
0801fbe80002eee9
7800f66b0000007c
73f8ffd37bf009c3
0000048703f8ff9f
f8070c5408000568
f801ec62f803f29a
7818f87e7800f9fa
7bff078579fcfddf
03c0018703c00983
09c0096f00000caf
03c006ce7bc0f435
0000ff4803c00ec1
780009ba0800feac
f83f0662f803fa32
f3ff0802fbff0d9a
823f084f83fffeaa
f807fe0880070262
f9fffb8ef80f0073
83fbf00dfbff06e4
03f8fc0703f80916
083cfab400000568
ea82ef431f11575d
0782fae2ed4d8bce
c7e482934e1ff5fc
781bd5f9b9e26a40
fc0300003e000000
f8030000fc030000
f3830000f8030000
0ff80000c7f10000
07f800000ff80000
2f82000007800000
fe030000fe030000
fc030000fc030000
fff30000ff030000
3ff80000fffb0000
00f8000007f80000
00f8000000f80000
0000000001f80000
fe03000000020000
fff30000fe030000
3ff80000fffb0000
0ff800001ff80000
1f8800001ff80000
ff8300001f800000
ff830000ff810000
fffb00003f800000
1ef800003ff80000
30d2f60ff071bd11
595ff13224710be2
fc0300013e000001
fc070011fc070001
f1ff0011f8ff0011
01f8000181f10011
01c0006101f80061
0000001100000011
740000314000027f
fc030061fc010021
ffc30061ff030061
3ff80051fff90021
007c02261ff80061
00fc0031007c009e
0004002100fc0041
c003006100000031
ff830081ff030031
7ff8038ffff90041
1ff800111ff80041
3fc800311ff80001
13c000413fc00021
0f80002107800031
7ff000113f000011
3e7c00317ff80011
9705288bc02b90b3
d12bf4ada911e5e9
5c00fd0f1e000c82
fc07facdfc030628
ffff025efffffd67
0070fd3310f1008e
00f801ef00f8ff61
000000df0060ff81
c000fb668000fede
fc0102a5e801f79a
ffc10336ff83ff61
3ff8ff61fff000fb
1f3c009e1ff80e25
5e7f039f1f7e05f5
00efffe498ff0a4c
8003005e0006f982
ff8103fdc301042f
3ff0019fffe0072a
0780015c3fe0059b
7ce0fe7b04000408
30e0faaf78e00cf4
0000f61300c000c6
600004ac0000056c
60380364e03007ff
b247a2d9c6e436e3
4b8c4b63cc2c47c4
3c00f6fabe00fe33
ff03016efe03fd9f
ffff0149fffffb49
187efe0d3cfd060e
80fe01af007e009f
006e02ed007e01ad
80030278800ffc9c
e0030b2ac003fe29
ff810103fc830186
7ff0f91a7fe00b32
3f980d933ff809a4
fe7f01df3fbef7b5
b8fffd0ffc7ffe14
0007fde600ef06dd
c201046580030ba5
7ce0027feec0044f
0000fb5930e0053c
400003df0000fea8
607c04a8e07804fd
0020f4130060ff96
c000ff598000030c
c018f7a7c010fefe
bbcd4baa214e7908
0730198df0901079
4000038c000006b9
ff0304eeff030773
ff390013ff03007d
3ffeff7e7f3cffe3
9fff084d7fff0949
007ffb1c8e7ffbcb
8007ff4d90ff0e65
c0030b2780070875
f8c11134e04304f3
0040f29800c0f3b3
000014760000f03b
4010124840001191
f8fffc7f703cf193
01effe15f9fffc17
8001fdef01c7feaf
c470016c8000fc08
0068fc5a68f8ffc9
8002f48e0000fc48
e03f05c2e03ffea3
c03f029fe03f087e
c73f0906833f01ef
df2f0565cf3ff4da
531f10d6645dcfce
ccde1cac9dd2835f
ff8007b39f00017c
fe01fa8aff0304ae
fc00fe6ffe010a95
fffc074dff10f122
3ffffa1bfffffafb
3c3f0d751e3f0d55
f07fff8ff9ff02cb
80070a87000f07d5
e0610291c023fee3
01e0ef28e061ff79
80000e4300600f98
c000ff8780001151
f87f0ac9f010f9fb
01ff024cfffff4f4
01c7003203ffffaf
843900ec0001f7f3
fc7f004ffe7f089e
800708d5001ff70b
c03f0542c01ffdf3
ff3f0b44e83fff8b
fffff886bffffa92
bfff04e5bffffc27
84201c2eb57499e1
adb74741b555bd1a
e0c7fdd62087fd72
2001fa1f2001ff2d
fc0008c3f800fefd
ffc00159ff000565
1fd0014efff006cf
3c1c0e7a1e08fd9f
fe7ffdbffffffd6f
800fff3a003f0405
c13f008ce0171152
c7fffd9ac3fff291
0c3f0b048fffeec3
f80f0015980f038d
fe37ff93f807063b
ffffecd2fffffd19
03fefaad07fefddf
0613037f0316010f
fc3ffe6ffe3ffbdc
f3ff139cf97ff7ed
8f1f1118871f08bb
ffbf06afff9ffcda
00c015f73fdff972
00000e0400001520
2862289128343c45
a51d950633decf13
0040014b0040fab3
0000025f0000fb9c
e001fadde0000368
ffe1ff62ff810753
0800fb1f7fe0003e
700001da1000fca2
fc7f0e4afeffff2d
b03ff6bd181e015c
f7fff6a3f13f02de
8ffff515cfff008c
081e14400eff022b
f00ffe35300ffcf9
ff17fa4eff070d02
fffd0752fffbfb89
07fc08021ffe01ec
0002000c00cefc7b
e019fd1f0013fe09
f7ff076df9ff0371
0f870cb887df079d
ff83fefbbf87fbda
0020107900e0f60b
00000cf400201102
23dd7edfb228da64
c59c52d9168472f9
c03f0288807ffac4
8007fafd800f027b
c00300b8c0070318
c7e10578c3c30512
0800f3360c60fa4e
e0000e44100013b1
fc19021efa13f165
ff9f039f781cffec
ffff16e0ffff01f0
0c7002cd9ffffa17
0000124800000a95
e007038d600618d3
f38303cbf9c709e2
fff809c7a7f10714
00f808c32ff802e5
0000fcff006cfefa
c001fb8f00000179
f7ff05affffffeaf
0400ef3d03c01730
7800011e0c0008eb
003c04148078f5bc
c11ff334001e06ce
76d1a4fecbaeb690
85656a718dffcf88
c03ffb3f803f01a8
c03ffaa2e03f0968
c3e7fa4fc1efffe2
8771035687e303b8
380c114a0c00f276
f007f697f80eee03
c001fee3c003feef
f7cf0291f88ffa4e
2ff3036bffff12e1
0c3001ed0ff0fe4c
f00cf31b00000bda
f1070bd2f00ffed7
878106e4c343046d
5ff005cd07c00625
0078f55200f802bb
003efbb4007c03ff
c0070be3800f002c
e7fb03efe7fffd2f
0000092007e0f81e
f800031f0800068d
823ff50c817ffb2e
c9dff458809ffc4e
6cfb205ed9e85880
9abfac4de35c4d1c
e03f0778801ffa68
f3ff047ff03f0915
87fff844c7ff0788
0711eff407ff06e2
fc0e07350c0002c8
f8271278fc0f07df
c0011152f007ff3a
c3c3098dc107008c
07f0f2c247c1f844
081807c70430027f
fc1ffeda780e0015
ffa70754ffaf06a3
ffe90524fffff37c
0070f6eb9ef0056d
003c02d80038fffd
c03ff522403efb06
c1c701d2c00ffe7c
87f9043fc3fb05ff
0000080207fcea3b
ffbff7e4000004ef
ffffffc7bfff06a5
bfeff117bfffe7c0
59b0fb1bd14994ae
903e1e06ad892521
e01ff819801ffc54
ffff074cffbffb05
0fff0622ffff07ba
000017c003f80b91
fc02065f0000f765
f83f060efc1ffc82
e0070898f02ffcdf
c7f3009fc3ef074d
0ff0ff2e87f0f6a4
3c080fc31e1001ef
fe0ffd7afc0ef8ed
ffdf012dffdf0724
106003af3fdff63e
0038fbc40070fd7d
c13ef7d7003cf96f
cf3f0a66c33f08a5
ffffffbffffffa4a
07f9037f93fbffed
0400f5cf0778f35d
ff9ffad61806044f
3f8f00d93fdf05e5
3c73f6982e240a4d
8afd9abf809d8e52
34414a5a758f4274
c307ffff800ff90f
ffff064affc7fc6d
1ff809033ff9fc89
0000f65500f8f6c4
c00200120000f8e3
f81f039ef803048e
fbff0183f83ffa6f
87ff0239d7ff0886
0f90ff0607f8f5d4
7e06f4ea0e000489
ff03fc89ff07fabf
ff61f679ff43000d
1830fc0f3e600909
f03c0ed30030fc5d
f3fff9bff1bffd1a
8f9f0ad6879ff86c
fffffd1ffffff85a
03f8037e3fff06c5
0e0c074207b8f1bd
f803039bfc06048f
000004540040f5ec
4010fa9a00000464
c535dae47581228c
787c7fc6ee137fe9
9f87f905bf8fff27
bff1f563bfc304d8
0ff8f82a1ff0feb3
180c02ab1efcf172
c003faa60004ff5a
f81f024ef003045e
ffff06e6ffbf00b3
07f9f4d4ffff040b
070002e703e0fee6
7f00f97f040005ff
ff8307feff830701
ff000bb4ff8107ec
7f1c0975ff78f9a4
ff1fff6fbf1ef8ff
fffffb83fffff718
0700094417c7024f
7ff8087c0f80fba2
03f801ce7ffcf82a
0000fbf7000805f9
f8230839480601cf
806003848070f50c
8380f9aa80000374
5b896173a084db33
df8f8c2356c26ad7
3fc7fcf83fcf02ff
07e0fd433fc10208
0ff8fd7907f0fc73
3c3efdf83e7c081a
f8070348380ff986
fc070571f007022e
ffff0616ff87fb4d
07f8f56a3ff9ff2f
020002af03e00247
fc0000ff000001ae
ff80061cff81055e
7f80faa37f800a24
ff8c02aa7f80f767
ff8ff5687f870756
fffffb53fffff508
0200085407e0f914
fff0083c0400fb12
03f8002e7ff8f71a
0000fa570220f7bf
ffbffc98c800012f
b9ffffc7bc7f0b14
83cff11783dfe7c0
9761e1a7cb827488
4087dd01c83cd278
79e001a800000d74
03f0fba37be0fda3
0000f8db03c00886
781c05cd0810fb3e
f80f075cf80ff8b6
f807fc6ff80704d3
fbf1023bf803f5b9
03f8f3f303f8fe94
0208001e03fcfed9
f80205cf0000fb33
f2000a36fbc1054c
7800f5870000fb8f
7800011a7800015a
7800fbd97800fa12
7bf805ab79e0094c
03c0fc9f03f8f6ef
0bf001af000003fe
03fc041cf3f8f7dd
0006f93703fcf524
f81ffab88807049d
fbfffe1f003fecaa
03e7f7ca73ff090a
ff8300001f800000
ff830000ff810000
fffb00003f800000
1ef800003ff80000
0000000000080000
e0030000e0030000
e0030000e0030000
c7f90000e3f30000
06f8000007f80000
0000000000780000
e003000000020000
c7830000e3830000
ff830000cf030000
fffb0000fff30000
1ff800003ff80000
1ef800001ff80000
107800001c780000
0002000000000000
c07b0000c0730000
0008000000780000
c003000000000000
ff830000cf030000
449e6801befee4e6
019a6b9824c3d231
13c000413fc00021
0f80002107800031
7ff000113f000011
3e7c00317ff80011
00060011000c0061
f80f0061c0070041
f3bf0071f00f0011
8fff0061d7ff0061
0efc00410ffc0041
000e0031083c0061
e0ff0abfe00f0169
83810393c1ff0021
6f80147303800061
7ff00031ffc10061
3ff800013ff00061
3e3800213ff00011
783ef8943c3c0031
f03f0031f03f0031
c3ff0011c1ff0021
83ff001183ff0031
878f0021838f0031
ff830061ff870071
c10ce6a0e7f0caf5
6b713ae46b8ad3a7
30e0faaf78e00cf4
0000f61300c000c6
600004ac0000056c
60380364e03007ff
e00f053f601c04ef
ff1f0b15fc0ff705
ffff04c8fffffa1b
0ff9feb6bfff0f13
0c3805b40ff8ff31
701ffc8f381cfadb
e1ff00d9f03ffc8f
03c1006483ff02b7
07c000cf030001f3
1fc007ac4fc011c3
0fc0fd2a07c005b8
3c0001a63e00000a
fc1f04f57c18f7e3
ffff0ba8ff3ff8c4
8fff0a22fffff6e3
0ffff5830fff01d8
1f8706d71fdfff1a
7f81edf11f83ff59
f8a8a118a03e87f0
f9e516be15d75703
607c04a8e07804fd
0020f4130060ff96
c000ff598000030c
c018f7a7c010fefe
c00f02dfc01c03bf
ff0ff93ffe07f655
ffff0328ffcff73b
0ff004593ff1fc97
0010f75d0010f192
f81ffaf5700cfe7a
f9ff04d9fc3ffac5
03ff01c7d3fff7ad
07e0078d03e4ffa9
0fe0064f8fe0f608
0e80046807c0050c
3800ffcb0c00037f
ff070c85ff00fc3f
fffff8c4ff9ffc1a
3ffff5d3ffff08b8
3ffc01fd1ffc0447
3fc0feba3fec0985
1f8004573fc0fdda
0456f7ab163301ed
3b527f84b48b29c4
e03f05c2e03ffea3
c03f029fe03f087e
c73f0906833f01ef
df2f0565cf3ff4da
dc070733df0f0753
fe03f4a5de0305b8
fff0079cffc1f2b3
0070015e07f00338
0000f092000008c8
fe1f0717e0060519
fffff932ff7f0797
03fcffcfbbfff7cd
03e0064d03fcfb1f
0ff8f97907f0069d
0000fa4807e00b45
7000fde800000286
ff830c76ff83fa2a
ffd1066bff83030e
3fc005f87fd003bf
1fc000ca1fc0fd9c
3fc0f9533fc0fc19
3f8008d23fc0fd2a
fa95e92facb5aa6d
501b7a09116edd91
c03f0542c01ffdf3
ff3f0b44e83fff8b
fffff886bffffa92
bfff04e5bffffc27
bf870663bfef0713
fc01f596be0300df
f7f0f89efbe1f263
0038fc3f0070038e
c00e01fd000cf90b
fe07055df607fab9
fffff7f2fe0304ad
13fc0a13fffff7a2
03f0061a03fcfc5f
07f8f82507f0040d
0000f21200f006aa
e1070b65000008b3
ef81f8aae78302c6
7fc005bd7f800c16
3fe0fa947fe00c13
0f80fe5a07c0fbcf
7fc0f7c63f80f468
3f8008727fc0f863
4d23b51451fdfc7f
4db64864322c8dd5
8f1f1118871f08bb
ffbf06afff9ffcda
00c015f73fdff972
00000e0400001520
40000b6c00001353
4c01f36666020ca7
f9f9f84efc61f3d6
013cfa1f037805d8
ff8f00bf801ef92f
fe03f2a5ff87f9b9
fc710639fc0107a9
33fc0883f9fc0da7
03fc055403fc05f9
00f80cc202f007a2
000c018e0038f886
e1c7024d400efcea
0601f8aac3c3fdd9
7c400c840800fe9f
23e0fd4f7be0056f
0000062e0040fc7e
6780f9eb0180fbaf
7f80f7f66fc00da5
5a623409200755a8
84bbeceffb05b540
0f870cb887df079d
ff83fefbbf87fbda
0020107900e0f60b
00000cf400201102
e3800aace1800f05
cc00022fc4000cc8
f9f9f2e5fe73fa97
029ef203b3fcf5fe
efcf0e22878ff987
3601fd97bf830244
fc0004997c00002e
fbfcfc03fdf90ab7
07fc057e03fcfa1f
0078f5a6067801dd
001e084a003c0384
c3efff68c1fff6c9
0000048983e30843
f800fa3a0000029b
60f801f8f0f00477
00c0fb7f00600d73
81c0f53580c0fe24
008000b800c000e8
6980d18255aea312
ee502b3fd1085371
0400ef3d03c01730
7800011e0c0008eb
003c04148078f5bc
c11ff334001e06ce
ffff0a12e7ff0e15
1c01021e0003080e
fdff0545fc13eec4
03ccf534ffffff29
0f400bb90746feaa
1e00fcf71f01008f
fc03ed435c00fc87
ffffffbbfdfff762
07fc040e07fce7fc
0c3c016d073c05f4
f87ffc92bc3f0adb
81fff5d9f1ff042e
0000f3a403fd054f
f8130c2800040329
d07c03e3f87ffbe4
007e00c2007cfdbf
00e30a9480ff027f
0000fdda0040fe1a
54b1bb9857d1595c
7d5b027b64694c17
0000092007e0f81e
f800031f0800068d
823ff50c817ffb2e
c9dff458809ffc4e
87ff0d15dffff65d
24020f5500000ac8
fffd0bd5f803eae2
07fcf192fffe04c5
0fe0fcfa07a0fe98
be00fdafffe80c79
fc03fe4ebc00fb97
ffffff1bfdf3f6d2
07f800b807f8fff4
0e1cf6ab07180b13
f87f049ffc1ff6a9
01ff070bf8ff032a
000c023f01fcff2e
ec3f08620006029d
f03ffeaaf83f0a48
807ff5c5e07f063f
807ffec480fffb66
003efdcf007efc9f
8e32bc34a0b1931d
7f97b39a720252f1
0000080207fcea3b
ffbff7e4000004ef
ffffffc7bfff06a5
bfeff117bfffe7c0
000812431871e901
4002097800040e92
f1f3020de80300bd
03fcf082e3f90215
0700f9940380fcf4
7e00ffee2f001237
fc03fcfe7c000bb3
fffbf682fdf3096d
03f8fe9803f8f446
0400f90c03800a63
f837052ffc02fa1b
e1ff012df07ffeba
000c082d03fefe25
c00704eb000600d4
f83f09b7f81f029a
c07f01f5f07ffa3f
807f0014807ff425
803ffe14007ffdd4
5b5970e3979e37ee
d60f920db44c2f0c
0400f5cf0778f35d
ff9ffad61806044f
3f8f00d93fdf05e5
3c73f6982e240a4d
30780f0a797bfa2f
80020a4c800c0e72
f1f3053bf007fdb7
07e8f5d8c3f90523
0e00f92207c0fd72
fc000f771e00f2d6
fc031191fc000787
fffbf682fef3ff69
01f8f9d801f80d29
0000055d00000176
f817f86b4000f7fc
f3ff008af1fffa7b
067ef80b87fff96b
9803fdf5000602cf
fc1ffb0ff81ff233
f8fff9effc7f0a77
81fffccf91fff4a5
803ffe52807fff14
b1b6c9e483f4ec83
64a20109a71de3d7
0e0c074207b8f1bd
f803039bfc06048f
000004540040f5ec
4010fa9a00000464
f77ef740633ceca3
9c0711c0df1ff740
f8ff02f7fc3f05e3
00fcfbc590ff0a41
0080f96a00fcec50
e000f5cd200000cc
e0031700e0000cc5
fdfb078de0331700
03fc015c61fc1187
0000ffd6006c0a05
f81ffe438002043d
fffffb2efbff0a0a
0e7cf71b07ff0c23
380701bf0c06fadf
fc1ff0b3f807f556
fffff597fe3ff86e
17ff0573fffff3e4
0fbf01c707ff01a7
477a151f41cca3c0
ecf5fbabeb3acf12
0000fbf7000805f9
f8230839480601cf
806003848070f50c
8380f9aa80000374
efbf0d15cffff729
fe0705239f8ef39b
fc7f0cfafc3f08c1
0078fad5b07f0297
0000f84a0040f485
400103ba0000f84a
c003f08bc003f45d
c13907b0c01303ed
07fe13c7fffd002c
000e08d501feff4c
f90f01f80007fec6
ffff072afffffd45
000803d207f8f918
7807070f0004042f
f803f5b9f80707b0
ffbb038ff803ff42
3ffefdf6fffff3e7
0f9e01870ffe0779
61afb2b8e53d487c
5eb85fc17aac4882
0000fa570220f7bf
ffbffc98c800012f
b9ffffc7bc7f0b14
83cff11783dfe7c0
07c107048feff97c
3c0000840e0006ac
fc3f04097c000044
ffff0c33fffffdee
83bf02ec83fffd38
8c3f09bb803f00df
f9af009ffc3f03f4
ffbb030ffb970385
fffefe8cffff02bf
000e079507fcfdec
fdc7f93d0007fdf6
07f9fea9fff7fc35
0000fbec03f007ca
fc070072000005ee
fc030612fc07018c
f9c1022ffc03f419
07f8031efff9022f
0780fb7f07e0fc4f
1793fbe19f3b21e3
79b1a7309fd39742
0006f93703fcf524
f81ffab88807049d
fbfffe1f003fecaa
03e7f7ca73ff090a
03c009e203e10c03
0800013200000409
f811f183f800f81b
fbfffd7ef9ff06d6
03ff034803fff7ab
001f138a001f00ec
f9df0334f81fea98
01c3056ffbcf002f
03f804c20bfb01ff
020efc8e03fc18e5
f9e7fd4e00060c73
03f80ac7fbf30769
000c067903f8f488
f807fff908060c74
f807001cf80306a2
f9e30535f80705c2
03f0feb8fbf1045f
0000fce503e0009e
f3e1e64606462f14
f1669a2aa27eb548
