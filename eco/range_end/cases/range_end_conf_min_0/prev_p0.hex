929f915fa2d0b169
62a69e296dc8f319
fffb0f8a3ff0e74a
1ff8141d3ff809a5
0ff8ee721ff8f0e7
0000f4780478f0a0
c003025b0002e98f
e0730afde003e784
01f8f275f9fb0315
000006150078e7df
e78308b40302e70e
ff010d1bff8b034f
fe0317d2fe0313c5
fdf9f913fefbf28d
0180f21b39f80509
eff3151c0382e917
3ff8f264fffb0c99
3c02fb9f3e00eca6
ff830a85f803163a
fff9f261fff3117a
3f72f7d71f00fc9a
3f00f21ffffbf666
1ff818a01ff8121f
00000f6a03f81842
1f22d5eda2c72fc9
17798dab69e34b02
3ff013ce3fc01894
3ff8004d3ff0fa4d
06f8e8a83ff8f1f2
203e189c003c0fcd
e007ea83f00ff349
c0330a80e0070c31
c1fdf1ebc0fbf456
008ce71701fe1319
c4c3f13a83cffc8f
0000ee898881ec9f
f00114b87000ee4e
fc71fe0ffe03faf6
01ccf7447bfce71c
03c012e603c604cc
0000f05106c00bcd
7000e88a0000001d
ffc301a9f903f790
1f800f57ffc10196
7f80f56f1f8007ae
7fbcf2c1ffffeb2a
23fc13dcbfffff25
0000027603fcf0f1
c5fd8f185e79a0d5
fb66a42dd5802217
3fc014a23fc0f848
38f0f3d83cc0f2af
0018eb9131f0fdb3
401ef2b60018ef28
f03fedaef81f0833
c237101bc1aff674
cfffee42c7fbf1cb
03fe110017fee732
0061e80206efe910
0000fd5b00000bd5
c00016764000ec1b
e431fa18e0010301
f5feedcdffff00e6
00e0156703e6eb15
0000fa7a0060116d
e000f58d00000f1b
f7e31350e387efbe
0f80ebd2efe10d0c
7c00fce11e00e830
7000e9057cc01709
01f80ae400f0f0c0
0000020901fc0146
479bd795c481cea3
ce662761dabbc132
2000f7df3ec0184d
7070fced3000109a
0018129160f8ef3f
e41fee8d000c059c
fffff4e5fc3f0408
87bfeae6f3fff7b0
dffff2cf07bbee0e
0ffe18bd7ffffff2
0831148c047e1440
e02ffd24302eef21
c007fdb9e00ffd95
c11110b4c20316cc
fffdedfcefff1061
007808d21ffe0ef2
000c130a0038f552
e107f5aec00ffcb6
c7e3e9c5c3c7edc8
0e000f9b0fe0050e
780008061c001177
f020134ff820fdbc
81f8f85b8078020b
038cf13403fc02bf
133ecb59c61e8785
7531400c6ea21d12
0000e86100000e6c
f07e0aae600006dd
815f05fef1ff1148
8407ef9d0006fbe5
fffff712fe1f0e16
1ffff5e3ffff184e
1ff9f2ee07c0100d
0e780f893ff8faac
181c01d70418fa52
f83ff90df81f113d
c3ff12dbf3ff0db7
8f83001f87cf18ad
fcf903dc9fbb073f
307c01e57ffe18ad
801ff918003e1208
f9ef00a8f81ff5b1
87f10dccffff0f75
0000079307e0e786
f800fc8708001822
f03f04c8f81b0401
9fff12a29f7f0f86
03ee00958ffffc92
b9949dea3e0004eb
fb15649e3f4431f7
c004087280080331
ffff171bfc1f0f8e
9ffff513ffffe87e
060307c203070ca5
fffbee84fe03e8ba
33e8fb00fffd0b3c
03f0f74500c0ff80
0738f3bb03f0e7ab
fc1ef44d04000f26
ffbf091dff1f17d5
ffff175afffffba1
1fc1f0ca1fffea07
3c10f66f3e03e7b2
707c12d57878f6ba
801ff4bc001e1629
ffffeebfff1fff80
03f00e0bfffffffe
00000faa00600707
f80303f10000ff5a
ffbf0880ffbf0b48
bffff436bfff0e10
1bfc04f6bfff08af
e0c8099033f4d571
5a874f5e1bcb14e8
ff0ff971bf1f0637
fffffb3fff0ff2f0
3ffff908ffff0c44
0602181d038efdea
fe41f55afe03f9e8
3868fab9fcf10426
00f0ebb50060077c
0388fbea01f016ac
ec06f36400001609
ffdf00e7ff07ec7f
3ffde858ffff00fc
1e0017e81fc0e960
780018483c0009c4
f07d12a6f83a03ac
8007ee08e00ef7e4
fff7f8cfc787f455
01f8efc0fffb15af
0004149f007810f5
ed07ed168006ffab
ff9fffccff9fecab
3ef000b83fd0ed29
39fc07953cf8eae5
8537346d62a24290
e75c6d53b1e3d35d
fc070c801e0ffb78
ff03f009fc03f868
7ff8fff3fff1f0b7
0200f11c07ccf0f0
fe01103b0e0011b6
f87c0432fc79fc7c
80fe152d307c071d
00c8038780fd04e7
0002ea340000ed45
ffc1122be1810447
0fe0e9f07fe0f98d
3c0002ba0e00fed4
f000f390780008c8
e13f022ef01b04ff
c7070e8fe7cf1617
de71f0c89f4316d8
18fce85f1c78051d
000ef2ba003ceb08
ef87ff13c0071165
ff81f2c4ffc30cda
2400f7073e00f6f2
79fceff178300f7c
63e98bcc988e8fa3
383e5a9e23913321
3c00ea773e00f171
f000e72bf800ef1b
e3f80dfde1b015a9
0200e8d407ecfb64
ec0101130400f235
fc3ff6f5fc11036a
f1ff179af87ff644
007feaeb81ffe903
0002f9490004ef98
e3e106fdc0c10f4c
00400ac503e0e8ea
0000064100000b12
f00711fdf000172d
e3bf0878f19ff697
ffef17cfcffff111
bf31097a3fa3feea
fffc1120ff78019e
015eea8fbffefb61
8443080280070375
0000fdcbc84112f2
40000b7800000e8b
f9fc0d95e830f885
a7f29d771dd4fa9c
5c62c220480d4741
7c0017043c00f1bb
f003f716f8030891
c3f8e7f1c1f1ed7a
0f8414b007f81049
de01fa160e00e972
fc1ff63afc0113b8
ffff0db7ffff02e3
0e7f0e4bbfff0aba
800ffc02003f0a6d
c0f3e764c0e712e1
0020f3ea00f0072f
4000f1bc0000073f
f91f1733e007fd88
c7df185df3dfe8da
0fc016a007cbf5db
1f00f4da1fc00bd3
ffbe11b83e10f4fd
7fff16abfffff037
8063eb481ee7022f
a0200827a061f6ae
8000f9a1800000b0
f9fff358cc03fb7a
9e27e0592cc81acf
80fc73d95cb6e79f
fc00fee03c00f63d
f1fff0c5f83feb14
87fff188f3ff185f
0ffcf8f207f8f7e6
3c0213d50e000e6a
fc03188efc03fbea
fffff9f3ffdfe7f1
0e3ef8803fff04eb
f87f00ba3c3eefe4
83ffefebfbff0d19
003ced9b007df412
c00ff1f4000e0386
fbfff1b2f00fee6e
87e708c2f7ff10a4
0fe0fab307e0f286
0f80078f07c0e991
fe10f9963c00116d
7ffc1270fff8115d
00120b15301cf127
f03f0fb3483ffb1c
8007edbc83bf15aa
fffff09fcc07e9c4
fe38854c67498e81
d550e263324e519e
f803f5770000f005
fbfff851f81f055c
03ff098ff3ff12dc
0200f4d203f0f00f
0800eb890000ed29
f8031143f80105f1
fbf1ffd4f9c30b85
0018063303d0f2f0
f83f0ef2081c0f3c
83fffb6cfbfffaf9
023f005903ff0e50
f80ff495801f1558
fbff0ff4f807f6c4
03f8fc7bf3fbff64
03e0087803e0f7f1
0200f60703c0062c
7800f0920000f417
f9f00d92f801f889
0014eb737a1801bd
f83f12bdf83ffd1b
0007fbb883fff01b
fbfff1d00003eeeb
3f72e78d1f00f187
3f000200fffbe9b4
1ff8fe381ff80158
00000c4a03f8eb0d
fc0311ba0c02f41f
fff30b12ff831234
3ff815f2fff9e927
03f8f41d3ff8fc05
08020e770000ec60
fbfb0643f8f3e9e4
0008f7c803f80433
fffb014700000e1b
0078011ae3f90397
00020b1d0000f22b
f903fc80f803f6d2
ff831609ff83ed52
fe79fc49ff7bf434
3bf8149f3df8fb21
000804630078fd34
e3f3ea8a0000ef9c
0ff81397c7f9095f
1f82fe990f800170
8b00579206c86332
7c0bc183132af83f
7f80137a1f8002bc
7fbc0a95ffff0219
23fcf617bffff861
0000017903fcf8c3
ff07ed6c0002edfe
ffc318d9ffc31864
1ef0eda23fc0ed62
003801a718f8e951
440611ad0000f3ea
ffff08eefffff595
000ced4903fcf0e6
f9fbfa060004f8f6
007cf620e0fd0ea4
800712fc000c0315
e18714d1e007f4f6
878110c8e3c300c8
7f0007f80f00f7d1
ffff0d5fffff0547
000e13401c7cfb11
dfffe73981ff0f4d
07f806b687f9f4ec
1f80ee3c0780fd37
4dabd66b60b5fd03
077fff1aee36e24f
7c00e9121e000dc2
7000fb637cc01337
01f80cd100f00c1d
0000f83d01fc04ef
ff03056d000206f2
ffe1ea0affc31707
3c70f5483e00fa56
31fce9e378f8014a
0006f78600040b74
f9fffe78e877fb81
000c034022fdf882
e07bfc1c0016edc9
001c0c77c07deed8
c007f75b000ceba5
e1e7edb8e007146b
0780f74bc3e306df
7f00166a0700ec2b
ffff0613ffb004c5
3f9ef9493fbcebc0
ffffe86abffffea4
01e00e361ff1f622
0080e7d50000fba0
94282df17f6bd3ab
be9c0a1841ae9a23
7800f2c11c00ef85
f0200964f820ef46
81f81240807811bc
038cfa5203fc073b
cf03148703060156
ff0011d9ffc1fb7d
7c10fb9538000f0c
fdffff1bfa7ceb77
00030667000fee62
f1f9fc7cc0130d93
000ced3d427cf45a
c07f12330016f700
803e059ac07f14fc
c40f1533800f0edf
fffff89cff7fedf4
03c007e99ffffcad
0f00f7700200f57e
ff900afdff80f0b7
7fcceb307f8806a6
3ffb039e7ff617df
00e8f46018f81134
0000f59e0000004b
f9a0337fff36cea9
31665e250cfbccae
f80002910800ef14
f03ff792f81bf299
9ffff7d09f7f09ec
03eeebdb8fffeaff
07010fd903861523
fe00ffd2ef0101bd
fc00010d7e00fd1f
fffff501fffff0a4
00060bb1be3f1683
f1fb0ff7f837f5f1
073cf33ac3ff0479
ffff13568f3f089e
9fbff954fffffb7a
ff0f0b049f1f15f8
fffff282ffbf0434
19e8e961ffff001a
0000e93a000017be
e78001f8c000075a
7f80136b7f80f59f
3e70f1297ee0f1e1
307ceb04387802cb
003e030a007ef204
9e450b23d91c105a
52f8aac65e5559ef
f803fb5b0000f11f
ffbf12ffffbfeda4
bfff0860bffff4c8
1bfcfcbcbfffed19
0380f80703c41407
ee00ea120600016d
f80205bbfc04ea6e
f739063bfb97f0d5
7f0efa467f1d0aab
fffffcebffbf1039
1f9c0e16ffff0d1f
fffffeff1f9ff14c
3fdfff6bffff13ac
3f83eba93f8feb7e
fff1031bff830e24
38fc0d3d7ff8f875
000000450064f7b7
c1c00b3c8001edd8
00000d5bc3c0f879
7c1009e00e00e9c9
f87e0f967c3c1096
803fedd3f07fec07
1e11650d7befaa75
4e721d38c02ae23c
ed07ff35800608c6
ff9fea16ff9f046c
3ef016ca3fd0fe8d
39fc0ac23cf8fe8e
01c008b401fcfe4d
0000feab0000f335
f801fd85fc000ea9
e38116dff9c3e90f
ef8414950708f764
ffffed40ffdf0f8c
3fc003d33fff08d3
3fc0f3ab3fc0f5fd
3fc00f0a3fc0eeec
3f80eee23fc0f849
7c0008ba3e00fd50
787cecdc7c3009f8
007ee741707e16c7
80e3f8e88067fe67
00000ec380e1f29a
e000edfc00000bcb
fc3f0208fe1dfd54
f03f033dfc7fefb5
1871b6081b44c67e
0a0f0ada99f02b55
ef87f2f0c007fcc9
ff81f773ffc3f5dc
240003223e0005dc
79fc132278300796
00fcef5251fcf99c
00000e640000ff6c
f007f4f9e001fcb6
c1c1fdd3f1ebf8da
0380fc07018007cd
7fc0f9ddffc0ebca
2f80eb933fc0ed4b
7fc0163a3f80f40b
3fc0f9fe7fc00813
3c00e84b3e800219
780007e738000719
fc3c08f4f810ff23
f8fff46ffcfe04a0
807f17df80ff126c
0004ed85807f1251
80010ab80002036d
fc1ff14fec03ebc0
ff3f0280ff3f14ee
67f2f902472aa778
6b862d92d57969d4
844307ae8007ec8f
0000fe7ac84105d1
4000f7060000fc28
f9fc05dce8300b99
03fe17d1f3ff121a
0006f16f000efb56
f837f3bbc003182a
c0fdeb35f0fffebd
01c0142901c0f449
03c0115103c0f976
0780ea5703c0ee6c
7e000c550780fd53
794003a87e8018c6
24000db63a000ae1
fc00effc7c00eb85
ff1f0d03fe03efb4
fe7feb84ff7ff726
107fff901c7f0184
83fff71901fff8ac
8007184783cf0d13
f80109b280030865
ffbf08b7ff1bf88b
b0b49d6b7ed66761
9446fca5744a19b1
806313351ee7e8b5
a0200f9ea061ef48
8000f36680000830
f9ff1814cc0311de
07fe0d3ff7fff567
080f0ed0043eea79
f87f190bf8070abc
807feadcf0fff85e
00e60c5800ee0b94
01e0f2bd00e0f83c
02c0110f01e0f450
000016700000ecda
f00001267000f87e
c000f82b60001511
ff07ea27ee07fe1f
ff831772ff870909
fc391284feb300b9
f9ff1569fc3f15af
83ffe92ff3ff0933
000710fa03fff46a
fb030c2600031229
ff810519ff03f76a
aac4550a35c67da7
f0bed7a3f6cf3a7d
00120e82301cf55d
f03f1463483ff07d
8007efdc83bfec06
ffff1892cc07fb1d
07fce909fffff27e
080e0a66041c0192
fa3ff3d9f807e98b
ffff1685f47fec64
81fff27501ff099f
01fc15d801fe14f4
03e0f62303fcff7a
000016df0000108e
f0550140c00017ba
8000130dc18aef0b
fc03ee98c6030e25
fc01f519fe03ec45
7800f3137e010a4e
f9fff35e78180942
03ffe94ff3fff5e2
040cf01e07fc0eb9
ff87f46a0806f137
ff810f6eff83f498
77304ae76d6323e8
aaf47006158de4cb
001407a77a18f710
f83ffa5ff83ffdfb
0007e9f883ff054b
fbff12020003f2f7
03f8e9dff3f9f891
0806f14d000018ed
fa1ffb02f8070024
09ff05a9f03de947
03fffc1073fff3a3
03fff9eb03ff0f64
03fe077003ff0169
080fec8d000c1530
fbfffd4ef83f040e
83c7e791f3ff1120
8801eca500011907
f80003d1f801ec01
f800eb54f80011cf
f9ffe844f8030ee6
03fc0844fbff0809
000c04e103fc068b
fbc301be08060984
00000752f3c10a40
6354bf80b8f25b1d
a1b1e750c9ecf491
83f45170c2d9bde0
790dbccec9a5c171
fffb040b3ff0f9ab
1ff80abe3ff806a6
0ff8f3331ff8f6a8
0000f9a90078f3f1
c003017c0002f68f
e073054ee003eee5
01f8f7a6fdfb0216
0000037600f8f5ff
e78305a50102f50f
fe0106acff8b010f
fc031193fc030c16
fbf9fb54fdfbfa5e
0780f8bc27f8035a
fef30c3d0e82f188
30f8f545fffb04ea
20020c4c200002ee
ff8307d6e0030f5b
fff9f672fff309fb
3ff2fb381f00feab
3f00fb0ffffbfa17
1ff8ff291ff800e9
0000087b03f8f5ae
5c488c9cbfa9bf25
5d0130d2ad0edd48
3ff008ff3fc01095
3ff8ff8e3ff0fd2e
08f8ee993ef8f553
203e0bcd003c085e
e207ef74e00ff7fa
cc3708c1e6070952
d1fdf8ecd9fbf747
008cf21803fe0b8a
c4c3f92b03cefeef
0000f5aa8983f7af
fc010cd97400f7af
fff1fe9fff83fc87
1fccf9755ffcf43d
38400ea71e4602ed
0000f40230400c6e
4000f12b0000010e
ffc300bac103fd7f
3f800ae8ffc10147
7f80fbef1f80038f
7fbcf672fffff2fb
23fcfa28bffffa22
000000fa03fcfa94
bee2515e16e82444
01615ebd66c1123e
3fc00fe33fc0fad9
3bf0f6d93dc0f99f
0018f0323470ff6e
401ef7b7001cf559
dfbff514d19f06b4
fe37e8bbff2ff8e6
f9ff0b3dbcfbee85
03fe0ce111feed33
0061ef1306efee91
0000fe3c000007d6
e98111474000f5ec
fffd175bfff3fba2
1e00f0cb1ff8ea08
7820f6bb3c00e7b3
f03d0fc9f83112d6
c70ffacfc33efeb7
ffc3ff4adf870556
0f80f083ffe1071d
7c00fdd21e00ed11
7000f0b67cc00c3a
01f80a4200f0063e
0000fabe01fc026f
ca46e9baea17ea25
1a2fe96a400f6c77
2000fcaf3ec00c3e
73b0fd94300009cb
4e3c0ff26630f4ef
fffffb3fffbf112c
9fcff7d6ffdf0c45
0e01f9e90601181e
fcfff7cf7e7ff8e4
03fcfbb631fe0d71
0831099d047e0fa1
e00ffe25306af2c2
c183fe0a80020de7
47e112fee3e30dcc
000017e90640e961
f01c0296300009c5
e3bffb99f11f12a7
cfcff456cffffd87
bfe30f619fc7fe4a
0e00085c1fe0034f
7c00fce21c000b38
f020088ff820ff0d
81f80e518078088d
020cfb5303fc03dc
14608bf5158955da
77ff03298ce865b3
0000edf20000074d
f3fe058f6100039e
0c1e021dc4180e42
ffeffe29fc0f04f4
3fe1f8937fe7f6e6
0c0011b70200f11d
fc7ffc7dfc00103c
33fe071ef9ff0433
081c01480418fc03
f87ffcbef87f09ae
80e70ccc8007fcca
00e0f745c1e30cc5
000009c50000fed5
f00704ffe000f391
c7ff1618f3ff1097
1fc116d98fef0e8f
3ff00a7c1fe00ff1
000006341fe0017f
f800fd7808001273
f03f02a9f80302f2
9ffff9c19f7f05ad
03eef55c0ffff60f
91d0b63b849c3f30
6edc5cdc54e4b08e
c00c062380080242
ffff0bfcfdff09bf
0800fbf68401020d
e08115aaf001ef1c
67e8fb65e3f00dfe
0000f2360200e8d5
fc19036bfc010114
fbfff645f9fff6f6
0c1ef88e04000a57
ffff049efe7f11e6
91ff113bb07ffbf2
00780ac680ffef08
000c064200080b13
fbfff698e00f11fe
87f7f112ffff0879
07c0efe907e0f766
3df00aac0ec0ec06
000008fb086004d8
f80302e20000ff3b
ffbf0711ffbf07a9
bfff0671bffff8c9
1bfcfeadbffff47a
1f7cf03733abe552
87a182e80735b70c
ff0ffb02bf1f0338
fffffcafffff09dc
080209260400fb26
e1c3ed7bf003f717
07f8104ac3f1e7f2
1e00e9730f8414b1
fc0313b9fc03055b
ffff0db8fffffa35
0e06f65500000cda
fffffbf2fe17f56f
3fffef69ffffffcd
017df3eb9fff1062
840ffd89001e06b2
ffffe8dbfc0f0ece
03e1f5dcffff1218
01c00bd401e016a1
0070f1f1002004ee
000409bf68780c76
ef07f3078006000c
ff9fff6dff9ff46c
3ef00aab3fd0ff9e
3bfc08233df8ff3f
315dd869e99b2bef
ee050a3ddd5786d4
fc0709911e0ffd39
ff7b0815fcf3f9e9
210efd2b0000f0bc
ffff184ffffff713
1cf902279ffff5e4
000002fd10ccfe71
e003fbeb200313d6
efff0c38e3f7112b
0002f1050000f4f6
ff01096ce0010308
7ffeef58fffd0c3b
3ffe03dd3fff073f
be0fee6f3f9f18ae
fff710a5fc0713d4
01f8f287fff9f462
01e0e99201f8fab4
0030f1510010078c
f00ef70bf83ff638
e787ff14c0070c56
ff81f705ffc3067b
3c0002633e0002ad
79fc0e8378f00537
32c92ee9161b27df
aecee18f9506e063
3c00f2083e00f592
7008f16cf870f5bc
e39e08ee000007c3
ffff0b3dffffee85
0860f9ca3f7f098f
0000ed2a0000f4d3
c00312ff4000eb8a
c7f9fc64c1f3ee64
0002fc4a0004f599
e381035ec001093d
efd0eb81e7c1ee0b
3cdcf66f1ed80ec9
3002f53138cef496
e33305992003018f
6ffc0fafe7f9f322
0efeffff0ffcfd84
0016f4181c1e020e
e35ff29ffbfff6a8
804306b380070206
0000ff2cc8410db3
4000fa470000fdf9
f9ff1245e87006ca
9512dd0885a3f205
f5a4ef5af54e6f2b
7c0010b53c00f6cc
f00bfa07f83306b2
c3c6ebb2c1cdf37b
0fa010e187c10caa
5e38fbb70e20efe3
fc3ff9abfc3ef906
ffff0978ffff01e4
8e79086cbff7071b
000efcf3003c069e
c0c3ef25c0870e32
00c00833c0e1040f
2000f71d0040033f
40000b2e20000d0e
c3930fbe4000000f
dffc0c7fcff9f3b2
3f7e010e3ffef8cf
3c06f4d33e0ef93e
ffff0d5cfffff5c8
8063f3191ae700bf
a02004c8a861fadf
8000f79780000651
f9ff1155c837fdfe
54cfbaec3dc92f12
8812ddfc986b00f8
fc00ff013c00fa4e
f9fff5c6f83ff215
87e7f729f3ef0d2f
0ff0fab307e1fa37
3c1c0f860e1008db
fc1f0deffc1ef91b
fffffb34ffdfecf2
0e3bf9c13fff024c
f87e005b3c3cf555
83fff83cfbff075a
0000017f0061f65b
40200cce000003b2
fbfff553f03ff60f
87ff06b3f7ff0ba5
0fd0120187d1f547
0f90035f07c0eea2
fe07fb473e080a0e
fffd0f21fffff4a8
001207c6301cf758
f03f0be4483ffded
8007f77d83bff2e7
ffff12c3cc17fcde
54b7915729004a37
3ff9cc9965cd9e9d
f803f8f80000f5a6
fbfff9c2f81f024d
03ff039ff3ff08bd
0200f77303f0f96f
0800f64a0000f60a
f8030ae4f8010462
fbf1ffd5f9c306f6
0018046403d0f651
f83f0a93081c06cd
83fffdddfbfffd1a
023f000a03ff0a91
f81ff816801e0d39
fbff0b55f81f1014
03e70603f3ffff25
03e004e903e1f962
0200f9f803c002dd
7800f4e30000f8c8
f9f109a3f803fc7a
0014f0f47a3800ae
f83f096ef83ffe3c
0007f1a983ff028c
fbff0d630803f748
3ff2fb381f00feab
3f00fb0ffffbfa17
1ff8ff291ff800e9
0000087b03f8f5ae
fc030a7b0c02fb2f
fff30893ff830d95
3ff81043fff9f378
03f8fafe3ff8fda6
080207680000f0a1
fbfb0404f873f0a5
0008fb6903f802b4
fffb00b80000059c
007800dbe0f90288
000204ee0000f96c
ff03fd61e30311e2
ff830d0aff83f2f3
fe79fe3aff7bf855
38f80b4f3cf8fc72
000803140078fe35
e3fbf42b0000f68d
0ff80b68c7f902ef
1f82ff9a0f8000f1
1a6b5fa17befd5a1
ed4c42e1b152d49c
7f80fbef1f80038f
7fbcf672fffff2fb
23fcfa28bffffa22
000000fa03fcfa94
fc0709eb0402f5cf
f8c3106afcc31335
20f0f92930c0f113
01b8009820f8ed82
470608ae0000f7bb
ffff036ffffff946
000cf5aa9bfdf3e7
fbfbfc370106fac7
083cf821e77d0b35
81870b5d000c01e6
ff871122df8700be
bf81f0b3ffc30029
7c0005993e000fab
f8ff066ffc7f03e8
000e0e71017cfbc2
cffff29a81ff070e
07f803f787f9fafd
1f80f7fd0780fe88
08b22c3101edb4d0
33e2505a07ce3d89
7c00fdd21e00ed11
7000f0b67cc00c3a
01f80a4200f0063e
0000fabe01fc026f
fc0306db000204e3
f041ea6ff84310f8
0170f7c900000a9d
03fceec443f8006b
0606f93702840855
fdfffe49fe37fc32
000c02b13afdfa23
e3bbfddd01d6f45a
4fbeff4887bd1249
ffcff6e3ffff05b5
078104eeb7c7fc9d
3c00f2bb0600126f
7c000e0b7c00f961
f83f04b4fc3003c6
53ff0fefffff027f
8fffef2b87ffff45
01e008f71ff1f903
0080efc60000fce1
26fc472bc7881aa8
d347a7914d18a24d
7c00fce21c000b38
f020088ff820ff0d
81f80e518078088d
020cfb5303fc03dc
cc030e0804020433
ffbf1235fd2311bb
ffffe928ffff0b13
bffff7e2bffff685
0202049807cff163
f870fbd20001ec61
000cf89e7a7cf8bb
c3ff0ea401f6f831
0008039b00100e1c
73e7048568ce0aa5
02c0f22c03e3011b
0800101f00000b1e
fc00062bf800fc81
ffbff435ff13160a
ffff004fffff0314
0ffb017f07f60d9f
00e8f71118f80bf5
0000f97f0040ffec
bf8ae68754912877
c4b13c5097fee1b8
f800fd7808001273
f03f02a9f80302f2
9ffff9c19f7f05ad
03eef55c0ffff60f
8c030d9800060373
ffdf1865ff9b0e38
3fdfed63ffdf18da
38f8fd5b3efff475
0000f3eb00ecec24
ec31fb220001f7e7
f73cf6fbfbfffbd9
ffff0e078fff058f
0000e84c0000f8f7
f3f80cb5c860f149
02e8031603f8f621
0000fbc8000012fd
f803f389f00110df
ff83f468ff03f7e1
7ffd0294fff301f6
0e70f78a06e0f4c2
307cf205387801bc
003e016b007ef685
cf5c919ffb811f10
2fdd999a1101625c
f80302e20000ff3b
ffbf0711ffbf07a9
bfff0671bffff8c9
1bfcfeadbffff47a
060206f3000006f3
ffc31708ff83056e
3c00056d7fc0fc0f
78f8014b3c70f549
000c0b7530f8e9e4
c31708640004f787
ef9d0aa7ffff04ef
ffffff7f1ffff83d
10060db7180c0ae2
f3ff1049f0f70acd
007ceba600fceba6
0006146c0004f75c
f0030036e007edb9
e78107cde383f229
7ff804c6eff00009
0c1007d10400f21a
f87e0a777c3c0ac7
803ff2f4f07ff358
6406609ed03bacdd
d54d23e2be55ac48
ef07f3078006000c
ff9fff6dff9ff46c
3ef00aab3fd0ff9e
3bfc08233df8ff3f
070207fa03840c48
ffc1fb7eff83fdde
38000f0d7e00fe13
fa7ceb787810fb96
007fee63fffff592
8383f75d01870832
cfc10354fffffcfc
3cf8f7ac3ff0fa8e
30060a42380c04f9
e0ff059be07f14fd
003c1534007d0edf
c00f15af000c1534
e007f8d8e00712e8
c7c1fa09c3c307ea
0ff8f93a07f0f771
1000f31d080006ac
fc7f0179fe1cfe35
b03f013efc7ff4c6
8854e851ac00bb78
00b85e0a58467c0b
e787ff14c0070c56
ff81f705ffc3067b
3c0002633e0002ad
79fc0e8378f00537
008205b501ccfcee
ec01ecb30001fefd
7000fd467800087a
e7bff0a5f10000fc
bf7f1684effff502
9ff7ef911fcf08ad
0f80f0b41fc1f52c
7c0013973e000986
70061242780c0419
c07f008fc07ffbec
003c0648807d15f9
c00f07e5801f0b74
f1ff112af03f0eaf
87e1f3afc3ff0924
0d78eff606f0f9a9
300005cc08000a94
fc1ff8ffec03f051
ff3f01d1ff3f0b0f
e69a5304e5416581
f01e20181ae8589f
804306b380070206
0000ff2cc8410db3
4000fa470000fdf9
f9ff1245e87006ca
0000050501ecfbee
400009850000fd8d
f004f71ad000101b
c097f006c003fc36
43bd0f65c1910acf
fff7069d67eefa47
0780f32803c0f6cd
7e0008260f00fd84
ff3ffeffff3e1121
dfffff6cdf3f13ad
9f3f07badf3ff198
ff1f09149f1ff2b5
ffff080affbff9a7
10f9ff71fefff83f
0000edd900300046
e006113863cc0ac4
f801070380030576
ffbf0548ff1bfc0c
640da435c1096fba
370abb2fb00b790c
8063f3191ae700bf
a02004c8a861fadf
8000f79780000651
f9ff1155c837fdfe
07fe067ff7fff908
88030c910406fbb7
f87f0dbcf80706ed
8063f38df0effaff
00c00b6a80c0f6da
01e0f91e00e0fbed
02c007ef01e0f6a1
000011d10000f4db
ffbf0ee1ffbf02bf
ffff0f0bfffff97f
3f9fef28bffff84a
ff8f1203bf8f053a
fefff8b7ff970984
307816c87c7f0bdf
000005520010e742
c0060c3bc3fff96a
ff03092700030ada
ff81029aff03fb6b
ed9ade31fedb5ca9
637341f9cc9764f6
001207c6301cf758
f03f0be4483ffded
8007f77d83bff2e7
ffff12c3cc17fcde
07fe04dffffff89f
080f0b61040efb17
fbbff83af81ff17c
ffff0e96f47ff235
81eff6b601ff040f
01f80e1901f0f95d
03e0f88403fcfffb
00000b1f0000074f
f04100d1f0000e5b
00000bde4180f53c
7c00ef7646000a86
7c00f32d7e00efa6
7800f6d47e00059f
79fcf8df783806d3
83fff43ff3fff843
840df80f83fff36f
ff87fa5b0806f648
ff8106ffff83f8b9
c739d009cfbd0ff2
d8c407d16136ff2e
0014f0f47a3800ae
f83f096ef83ffe3c
0007f1a983ff028c
fbff0d630803f748
03f8f56ff3f9fa32
0806f7ae00000afe
fbdffbc3f807ffb5
09ff02caf03df1d8
03fffcc173fff754
03fffc8c03ff0a85
03fe05a103ff008a
0807f5ee000c1001
fbe1fe6ff82301df
83c0ec32f3e00ed1
8800f2c6000010f8
f80002e2f800f002
f800f215f80007cf
f9ffefc5f818f564
03ff05e5fbff047a
000d03a203fff42f
fbc300af08060645
00000553f3c107b1
c1b7be437c0cb9c7
75f7377c8d95e3a5
486540aaa4a8a127
093871764ebbe3e4
fffb01bc3ff0feac
1ff805cf3ff80507
06f8f6841ff8fab9
0000fc8a0008f622
e003019dc003fb8f
e0f3024fe003f4c6
01f8fb47e1fb0177
000001d70078fc7f
e78303360302fbdf
fe01027dff83009f
fc030c54fc030697
f1f9fce5f8fbfdaf
0080fc2d01f8026b
fcf304de0482f669
31f8f976fdfb023b
2302072d2100025f
ff8305d7ee0309fc
fff9f993fffb061c
3ffafd693f00ffec
1f00fe3f3ff8fc18
07f8fffa1ff800aa
0400061c07f8fb3f
4cc1cbb83a4a2357
54445439e1842a79
3ff0042f3fc00ab6
3ff8ff5f3ff8fd7f
007cf48a3ef8f8b4
200e077e003c047f
e807f2d5e40ffaeb
df7300e7df070813
1efcf86fdffbfaa8
008ef7691dfc089b
c4c3fd1c82c7ff6f
0000fa7b8001f3a4
fc01074a7400fcbf
f9f9000ffc33fd03
004ceea253fcf9ee
00400b08004213da
0000f683004005af
4180f7ac0000ffff
ffc3014bcf03fe7f
3f800719ffc10138
7f80fe9f3f80017f
7fbcf963fffff7dc
23fcfcc9bffffb93
0000009b03f8f96f
232e975884e14e04
ce02b37725033429
3fc00c043fc0fc8a
3b70fb0a3dc0fd7f
0018f4532070ff5f
c41ff9d8001cfa4a
ffbff865dcbf05c5
ffbff12cffbffb27
ffff072efffff236
3bfe0b623ffef144
0041f3f41467f192
0000feed000004d7
ec030c98c000fafd
ffff0c6cffbbfc43
1feefffeffffeee9
9e23f8ac1e22ecf4
ffff087afc390c87
83c6f787fbfeff18
0100ec078100efea
7f800569ffc1ffc8
7c00fed33e00f122
3000f6077840086b
01f8080300f8041f
0000fc3f01f8015f
f91f85f712475422
c57de8fef349ade8
2000ff2f3e4005cf
7330fe85300005bc
cffc0d534638fa3f
bc0f0495fffffcaf
b003f71888030927
47c1fe9663c3ed7c
0e10f7b707c0104b
7ffe04041df80b32
0038fdb4343e0cc2
c00ffeb6306ff683
c003ff2b80030a48
ffffef6ae78308ad
3efcff4e7ffff916
381f0ecf3c9e0806
ffff091af01f0c38
07e7f71afffffe98
03c0f1f20783febb
8e00046ddfc0020f
7800fd933c000719
f020038ff820ffde
81fc0b1280f8041e
0204fc3403fc01bd
b22a8d3f58fb3b7f
e7a71752d861a774
0000f2c30000033e
f3fe028fe1d0020f
88de014e841c0b03
00030957fc6f0365
ffe3fa342103fd2c
9ee00e58ffe1184f
0000efb418e00228
e27c047f21c002fe
081e00d92018fcc4
f8fffedff87f03af
8183082d8007fe1b
c7c1eca2c3c308e6
28400ea80c40fea6
2000f40330000c6f
e7f310696101010f
1ffc112aeffd089f
1fe6068d1fec0c82
000005151fc2000f
f800fe7928000e14
f03f016af81b0233
9ffffb729fff042e
038ef91d03fff96f
e32ba11eee7e5b9f
c3804cb3a26ddb3d
c00c044480000183
ffff07bdffff04df
0860fd77040100ee
000007c4f011f72d
ffff112fe39e08ef
3e790418ffff0b3e
000005de0040f9cb
c33b0f0c0100eb8b
cc1efbff440806f8
ffff035ffe7f0b97
11ef09ec98fffca3
0041fdf680e3f349
000004c300000566
e18f0ad8e0000b1f
c7f3f433c3c70e99
0ff8fd858ff9f8d7
3cf405fd0fe8f107
0000049c00000389
f80702136000ff2c
ffbf05c2ffbf054a
bfff04b2bffffb5a
13fcff9e1ffff99f
b246f67f1afdf3ba
ab0bd004a17692d1
ff0ffc73bf1f01a9
fffffe7fffff056d
083206a70400fc87
c3cdf37cf01bfa08
87c30cabc7c6ebb3
1e20ee940f2010e2
fc3ff9ac7c3cfbb8
ffff0929fffffb76
8e07f9468000069b
fffffd23fe37facf
3ffff69affff006e
0030fcd60fff0d83
cc1efe1a00000496
fffff17cfc3f08cf
03e3fa1dffff0b59
01c008d501e01172
0070f552002002df
0004040f481808f7
ff07f7a8c00600bd
ff9fff2eff9ff91d
3ef8057c3ff0ffdf
33fc05f43dfcff8f
ea2f090c8e138363
5743dafed6e72aa1
fc0706f23e8ffe3a
ff7905a6fcf3fc7a
3f3efdec0000f7bd
ffef0e2ffffff9a4
1ce101689ee7f845
2018028e1090fe92
e01ffd5ce01cf91c
efff07d9e3ff097c
0002f5c60000f947
ff0104bde2030279
7ffef659fffd066c
3ffe01fe3fff02af
be1ff6ff3f9f093f
ffff0a09fc1f0e15
01f0f618fbfff6e3
01e0ef7301f0fbd5
0038f432003003ed
f00ffb8cf83efa39
efc7fee5c0070897
bf81f9f6ffc3030c
3c0001a43e00011e
79fc0a6478f80348
0116f9c2aee77d7b
9d58d2d802305e16
3800f7193c00f843
f018f7ad7070faad
e79e03df00000534
ffff053efffff306
0040fc0b2e79058f
0000f49b0000f724
c003082f4000f52b
cff9fd85c3f3f3e5
0002fe2b0004f9ba
c38101ffc10104ce
efd0f1f2efd1f63c
3cdcfc5f3ed8087a
3003f7e23886f857
e373037a6003013f
0ffc08efeff9f633
0efc003f0ffcfe85
0010f3e2181e011f
e00ff94cfbfffa79
80430544800700f7
0000ffedc0410a14
4000fc980000ff2a
f9ff0d86f87803fb
39ac2bf1be7bb805
623d545043283c2f
78000c363c00f9fd
f00bfc58f83304f3
c7c2f0a3c3c5f85c
0fa00d1287c1073b
7c38fd781e20f394
ff3ffc2cfc3ffb97
ffff0679ffff0175
8e79048d9ff7045c
006efde4003c034f
80c1f426c08709f3
004006b480c102cf
2000fc1e0040023f
4000047f200005df
c7b1093f4100ffef
fffc056fcffdf683
3f7e004f3ffefc8f
3806f7b43e0efcff
ffff07ddfffff9e9
8063f7aa1867000f
802002b9a061fd4f
8000fa88800004b2
fbff0b54ec37ff7f
51372c4f76664534
a854fd4994faa25e
fc0ffef23c00fc8f
f1fff917f83ff706
87e3f9fac3ef06ff
0fd0fc4407e1fc58
3c1c09770e1804ec
fc1f052ffc1ffb1c
fffffc65ffff0549
0e39fb523ff7015d
f9fe008c3c3cf946
83f7fbfdf3ff054b
0000002f0060f9cc
c02005df00000293
fbfff854f83ffb4f
87d70534f7ff0876
0fd00db287d1f9c8
0e10024f0780f2d3
fe17fcd87c08052f
fc7d0c52fffff809
003f0657301efb29
c03f0935f03f005d
8407fb9e820ff658
ffff0e04fc17fe0f
5273ed8445c48721
12d9e0e90c3036fd
f807fb490000f8c7
fbfffb13f83f00ee
03f9017ff3ff045e
0200f99403e0fc6f
7800f92b0000f9db
f8030695f8030333
f3f0ffd6fbc10477
001802f50210f7e2
f9ff036b081c028e
03ffff0efbfffe5b
023f000b03ff0742
f81ffa97801f06ea
fbff0776f81f0a75
03e30424f3ffff56
03e0029a03e0faf3
0200fca903c0011e
f804f7740000fba9
f8310704f803fe8b
f83ef2c57818ffdf
f03f0805fbfffebd
0007f6ca83df00fd
fbff09948803fa79
3ffafd693f00ffec
1f00fe3f3ff8fc18
07f8fffa1ff800aa
0400061c07f8fb3f
fc0306bc0c02fe8f
fffb0694ff8308f6
3ff80b54fff9f859
0278fddf1ff8fea7
280204190000f412
f3fb02f5f9f3f506
0000fdaa02f801f5
fefb00890002033d
0008026700f80279
c003032f0000fced
ff03fe42e7030d93
fff3091bff83f6e4
3e78ff3bff7bfac6
10f8050f38f8fd93
000002250078fef6
c3fbfa1c0002fa7e
0ff80669c7f900ef
3f82ffeb0f800092
e51606f71465e1a6
9c03eb0789aa7d15
7f80fe9f3f80017f
7fbcf963fffff7dc
23fcfcc9bffffb93
0000009b03f8f96f
fc03052c0402fb0f
f8c1086bfcc30c96
00f0fc4a20c0f5a4
0108f3ec00f8f233
e707056f0000fa2c
ffff012ffffffbf7
000cf93b1bfcf718
f3fffdc80136fc38
003cfa02c77d0736
d387079e00040107
ff870bf3df87007f
ff81f3b4ff83ff5a
7c3003777e000a9c
f8ff028ffc7f02a9
000e0a72007cfcb3
cffffa9b83ff035f
07c0032887f9fd7e
3f80face0f80fec9
a39a455e2f9a7913
ee2f320d3395cbf1
7c00fed33e00f122
3000f6077840086b
01f8080300f8041f
0000fc3f01f8015f
fc0303cc0402f8bf
7020f3cff8430a19
0170fafa002004ce
03dcf3f543f8fffc
8e07fb2802040626
fdfffe5afefffa57
000c01b230fcfb94
e3bbfe9e01b7f7fb
4fbfff7987bd092a
ffcffa64ffdf03c6
0781021f87c3fd9e
7c00f8bc0e000a5f
7c00073c7c00fb32
ff7f0335fc380257
03ff092fffff025f
8ffff6cc87ffff96
00c0070807f0fad4
0000f5170000fde2
7f765d2bfbb03944
64d1bf160346d94c
7800fd933c000719
f020038ff820ffde
81fc0b1280f8041e
0204fc3403fc01bd
ec0308d904020304
ffbf0cb6ff330b7c
fffff249ffff0834
bffffa33bffff9e6
0002035903c7f464
7870fcd38801f062
000cfb1f787cfbcc
c3ff09c501f6f992
000c021c001808cd
73e702c679ce0706
0280f8ad03e1011c
0800068f000006ef
fc00030cf800fd72
fffff806ff110d6b
bfffff4fffff0265
0ff8005f07f705ef
0060f8f218f807f6
0000fbaf0000f68e
21d46df6d81617a4
f140443dcc45f905
f800fe7928000e14
f03f016af81b0233
9ffffb729fff042e
038ef91d03fff96f
cc0307b900020194
fcdf11a6fc9f0a19
20dff0c4f8df10ab
00fced8320fff6f6
0000f91c01e4f135
fd39fc230201f9c8
f73efb3cfbfffd7a
ffff08288fff02df
0000f24d0000fb08
f3f807f6f9f0f5ba
006002d700f8f842
0000fc99000009de
ff03002ae00300f7
ff93f789ff83f9b2
7ffc0195fff901f7
0c78fb6b1670f753
107cf616387800ed
803f00ac007ef9b6
2c08ea07f41c1ae0
f2c24a0039dd383b
f80702136000ff2c
ffbf05c2ffbf054a
bfff04b2bffffb5a
13fcff9e1ffff99f
0c03076900000514
f841ea6ffc03082c
00200a9e700000d7
43f8006c4170f7ca
0384085607fceec5
df9707150606f938
ff9f0738ffff01af
fffffedf1ffffbae
10060828180c07c3
e7ff0a1afbff07de
003cf237007cf207
c0070d090004fc4d
ff830097e707f3ba
ff81040eff83f65a
7ff802c77ff0004a
0c1005820400f87b
f87e0638fc3c0768
803ff6e5d07ff859
247df1c76c56ad3b
1ab6ca4be7457b64
ff07f7a8c00600bd
ff9fff2eff9ff91d
3ef8057c3ff0ffdf
33fc05f43dfcff8f
0c02044400040414
ff331236fc0311bc
ffff0b14ffbf1236
bffff686bfffe929
07eff164bffff7e3
0381fafe07820499
7fc00305fffffd7d
3cf8fcbd3ff0fdbf
318607d3380c029a
c7ff03cce3ff0cde
3c3e10f50e7c0a2f
df8f07cbb99ffda8
ff83f9e9dfc7fdcf
7f80fc82bf81f91f
7ff8facb7fe0f8b2
0000f7be0000047d
fc7f00fafc1ffeff
b03f001ff87ff777
1f45a145afb00d3c
af5b0e49237ddb19
efc7fee5c0070897
bf81f9f6ffc3030c
3c0001a43e00011e
79fc0a6478f80348
020203c400040354
ff9f1866ef03fc9f
bfdf18dbffdf1866
23ff040f33dfed64
03ecec2507f80d06
0fc0fc5e0780fe4f
1f80f5157fc1fa5d
7c000b283e0006d7
71f60ef3780c020a
0611e84dc3fffded
7d9e0f940c1c114a
ffcffcb8ffff0845
07c012fe07c312fe
0c0005830400fbc9
7bf809157870f38a
000002fd000007e5
fc1ffcfffc03f3d2
ff3f0132ff7f05bf
dd95cfdc143037c4
6d3de5416ebad1a1
80430544800700f7
0000ffedc0410a14
4000fc980000ff2a
f9ff0d86f87803fb
020206f4000406f4
fe431709c603fdbe
3800049efc41048b
40f0fb1b20a0056e
03f8ff3e41f8014c
07e4f91203c8fd9f
0780f77903c0fb9e
7e0005170f00fe45
fffffddfff3e0d52
1f00f587dfff09dc
fc00fc0e1e00f767
78e3fa95fce70f24
00e0146d00e0f75d
0000ef330000146d
e1f8fc7be0300077
000607ebe2cc07a5
fc03f322880303b7
ffbf02d9ff9ffd5d
fa78704f461fc0de
2dfd4d8c83fa4c9d
8063f7aa1867000f
802002b9a061fd4f
8000fa88800004b2
fbff0b54ec37ff7f
07c6049ff7fffc09
880109d28401fd2e
fc7809edf80002fb
8078f89ef0fcfdbf
00fcfd3e00f8f9db
01e0fd5f01e0fe4e
00c0048f01e0f8d2
00000d520000fa0c
ffff0b92ffff00ef
3f800927bffffcaf
ff03f4a73f00f557
fc78f636fe73050b
0068064410781535
000011e9000015af
c1fffbafc013f8d9
0006fa59c26dfbcb
ff030678000305db
ff81012bff83fdcc
e83e1d3cc22e7359
f3fcbfcd5e5c7a77
003f0657301efb29
c03f0935f03f005d
8407fb9e820ff658
ffff0e04fc17fe0f
07ee01fffffffbef
080109820401fefe
fc3f074df80102ce
31fffa85f87ff596
01ff081601ff029f
03f808aa01fcfc5e
0060f9c503fc006c
000004ff0000030f
f04100a2c00007dc
0000072f4180fb1d
7c00f57746000667
fc3ff456fe33f337
f83ff805fc3f0555
f9ff03bbf83f0eaf
87fffa7ff3fffa64
0404f1ba87fffa3f
ff83fd3c8987f8d9
ff8102cfff83fb1a
1ad7c243287a75e0
762d0e995c189b4a
f83ef2c57818ffdf
f03f0805fbfffebd
0007f6ca83df00fd
fbff09948803fa79
03f8fb2f73f9fb93
0806fb9f000005cf
f81b060df807ff96
fbff0847f83df719
03fffd7203ff00cf
03fffe2d03ff06e6
03fe041203feffcb
8807fb3f000e0c52
fbe1ff4ff823008f
83c0f203f3e00a92
8800f7f7000009c9
f8180213f800f433
f81f0915f81f04ff
fbfff416f81ff7e5
03ff03a6f3ff02ab
000c02d303fff9af
fbc3003f09c70486
000003c403c10662
0510ceb39b194214
c94ab896b59b0882
7b54d89f880fef96
9da22663833bd8df
3ff803683ff8009d
1ff8fd6a3ff8043f
0c78fb151ff8019f
0002fdbf0000fe2b
e003f927c00300ee
e0fb00d8e003f796
00f8feefe1f9fce8
0102fe3f00000108
ff8b007fc7830247
fe030388fe01012e
fcf3ff5ffc030875
31f801ecf9fbfe26
0080fa4a0080fede
fcfb011cec8302ef
210801bff9f9faf7
e703052d2100054e
fff3043dff030488
3f0000bdfffbfb94
fffbfda93f72feca
1f0000cb3ff8fb8d
07f8fe8f1ff8005b
040200bf020002fc
9d52193dcf7e6879
f3db473b126014d9
3ff0febf3fc0019f
3ff8fae53ff8ff2f
003c01cf1cf8f81b
e00ffc6c003cf844
fd070654e807f6c6
df7bfd09df0300e8
1efc04fcdffdf7bd
03cefedf01bcfa0a
80c3f6c584c7fead
200000fe0000fd9c
fc030949f401041b
7bfcfd1ff971ff6f
00460afb01ccf253
0040027f004006c9
0000ff6f0000f904
c783feff4000fb0d
ffc30069ff8302e8
3f8000bf7f8004aa
fffbfb5d3f80ffff
3fbcff8b7ffcfba4
03fc050ebffffb73
0000029d0000013c
aeda2a25f44f981e
94b240b90940228f
3ec0044f3fc007f5
3070ffff39e0fcab
0018fccb0010f6d4
d41f0416421efb59
ffbffd28debffaa6
fffff727ffbff83d
bf7f0b3fffff03cf
3aef03c53dfe0953
004003080063f725
0000fcde0000fe7e
ef03fce4e0010909
fffff5eaffff059d
1f26f315bffe00cf
fc3308a81e23fcbd
ffff06abfdff048b
83c2f53b83cefae8
0300f7338100f448
7e00f4637fc0037a
7c4005ac3c0005ba
1000038f7840f938
01f800ef01f80614
0000fe5c0004feef
b318d1b8fc9fb970
8a8542867aff3754
2000044d3c00febf
6330fccf7120fef6
cffefdef47380ab4
84030678fffffe7f
7103ffcd88070778
47c0097c43c1ff27
0e18ee950f90faa8
fffff9ad7dfc02c5
003e020a0030fe85
c00f06d9e00fff67
c10305eec003ffcc
fffff48aefd7f3fb
3ede05073ffcff2f
b81f0809381e06af
fffffed9fbff051b
07e3ff6c03eff9db
038001af01c1f493
cc0005ba8680027e
f800004a7c00fe54
e020037ff020011f
81fc004e81f80833
0006023503ccfdfe
4b9c3201d1babb9f
817c454a93025835
400002040000f624
f3ff049ff1fc013f
88ef0286841cf8f9
0001f7beff6ff806
ffe1098f3f23fb45
9ce00159dee00819
0000048f10c0fcec
e37e0bad207003af
083f027f201c000a
f1ff03eff87f000f
818306478007fe9c
c6c0ff47c7c1f2c3
3000064f0c400a69
6000009f2000f7a4
eff903ffe3b30a2a
1ffc0a034ffc0aeb
1be6000f1fec04ce
0000049d04000446
f80302447800fd34
d03f0573f03f00bb
9fffff0f9ffffce3
0206fc6503feff4e
0652c69eafd90f89
e1f7f13fd0255626
fc1f020a80000335
ffff04beffff03ce
0070faae0000fe28
00000535f018f7ae
ffff060ffffe093f
0c70f848bf7f053f
0000f49c0000024f
c3bb08ad4110f52c
ce1efb97c41cfe0f
fffffef4fe7f02bf
00e7f84a99ff06ad
000003b780e1fe47
4000059f00000414
f1870a5ae004f614
c7f9fa88c3f3f6d4
0ff8f5a80ff8fe16
3efefe4f0ffc031e
0000034f000001ed
ff1f042bf0030174
ffbf00bfffff04b3
bffffbf3bfff0343
020cfb351ffeffcf
ba960b4addd55217
12c0cb83c61e94a8
ff0f039ebf0ffd64
fffffe8bffffff3f
08320565000003b8
c3c5f85df10bfc59
8fa10de3c7c2f0a4
1c38fd790e20f2e5
fd3ffc2dfc3efc5d
ffff067affff061a
0f06f9178405fb57
ffff000fff3ffd64
3ffefb2a7ffffaab
002002c70173fd27
dc1f057f00100274
ffff07eafffff9ad
01e10dc393f7fc1e
0180f3c401c00656
6c7c07180270f813
0006001e000800ad
ff87fc7ee0070768
ff9ffb4bffdfff3f
3ef8006f3ff002ed
030cf83e39fc0865
a9df665f94b4ac03
ed8a51e1e8c541e2
fc03fe0b3c0704f3
ff79fd1efff303f7
3f3efaf5200c03e5
dfe7fa96ffef06ef
18f102299ce30109
2018fc1d0010f9e5
e11f06cde01efe8d
effffc66e7ff04ba
0102009c0000f937
ff91043dff01022e
7ffe011ffffcf9ba
3fbf03df1ffe012f
be0f0a56be1ffc8f
ffff061affff05ca
01f0fcc633fffaee
00c0008f01f0f344
0038f7230030f653
f00ffd7df80cfd3d
ffc3013dc1870188
078000feffc1fbc7
7c3002e93c000125
71fc034578f80785
8e79306403aa55ab
6f9e6c520295bda8
f800fd8e3c00faca
e098f989f010fb6e
fffef6574084f4cd
bfff045fffff02bf
0040f9cc0c70fd3c
0000f93c0000f8fc
c0830696c003034f
cef8042ec7f3fe26
008202f60000fe3c
c300f727c101013f
7fd804cbeff0f5a3
38ccfae83cd8fe3f
200300ef3006f9d3
e7f9f8f4e303029b
0ffcff166ffc056f
1cfe015f0ffe00df
0008038a0816f633
e00f04f8f3fffd7a
c8e3fb4b804703e5
0000ffcb0041008e
e01002cc0000fe49
f1fffefaf8fc0159
5d85cc0a99e5a5b0
0f92e9a8eae8e6e8
f80303a41c00fc88
c149f37df033fa09
07c20cacc3c4ebb4
0e20f6b50fe00a33
7c3efbb91e30ee95
ffbf0146fc3ff9ad
ffeffe56ffff04ba
007801bf8ff3fda6
00e60804002cfe55
0080015fc0c3f787
404001cf80c00555
2000027f2040fe7f
4000ff8f200001ef
c7f9f834c381048f
3ffcfdbfdffc023f
3f7efdff3ffeffcf
1806fae53c0efa15
feef0a63ffff052e
a0f3fe9f1063fa4b
0020feaba07801da
c003fe7a8000fc29
ffffff2ff97f08d5
c7b679b45e148e4d
5ab47623f167b9a8
f81ff9a73c00f7be
f3ef041ff9fffb68
07e3fd8983e7fc0b
0f9002fd0ff1fd15
fc1efccd3c180618
ff9f031afc1f022f
7fff007efffffcf6
0c39fad70ff3fbd3
f9ff02fc383c029f
0067fc3df3ff002c
000001940000ff7f
c03efd8f400002bf
ffff0a0af9fffad5
87d1fc9987ff03f5
07c0f6640fd00a23
3e3002ef0f90019f
ffdffa3a7e0efd39
b01dfd0affff01fe
407f005e00160458
003ff949f07f0736
fc07ff6f820ffddf
fffffd8fffff0a65
ecadf35998d7beb6
589212104f49cecf
f81f003f00000535
fbff027ff9fffc34
03f0fdef03ff007f
0000fc4c03c0faa5
780102540800f49c
f9c302b8f8030436
03f0f983fbf1ffa7
081c00df001801f6
fbfffe8c781effad
03ff04d3f3fffedf
803f035b023f000c
f81f06e6f81ffd08
fbffff37f9ff04e7
03e1fc3403e702b5
03c0002f03e0012b
0000fdca0200fdda
f806ff4c7800f995
7a39ffbff82304f5
f9ffff1e701cf5e6
803ff899fbff0606
0007fc6f820ff939
f3fbfc44f9f706b5
fffbfda93f72feca
1f0000cb3ff8fb8d
07f8fe8f1ff8005b
040200bf020002fc
ff830607fc0304dd
fffbfafafff304d5
3ff8ff483ff80795
0000f74307f8ff0f
f873f857000202ba
03f801b6f9fb02a6
0000020e0008ff5b
f0f9021af8fb00ca
0000ff2e0078fbe3
e10309e40002020f
ff83f9f5ef03ff03
ff7bfc97ff83067c
3cf8fe74fe79003c
00f8ff7738f802ef
0000f68f00080186
c7fb008fc183fc3d
0ff800b3c7f9044a
3f8000001ff8fffc
7593e586e70c6fd1
443e2276de386a73
fffbfb5d3f80ffff
3fbcff8b7ffcfba4
03fc050ebffffb73
0000029d0000013c
fcc30847fc0703fd
30c0f915fcc3049c
00f0f5d420f0fe3b
0000fcfd00f8f726
ff7ffdd80306f5a3
bffdf969ffff014f
0004fd3b000cfcdc
e37f0507e17b006f
000c0008047cfaf3
df87005f0106fcbe
ffc3ff4bff870814
3e0006bdff81f6f5
fc7f01ca7e0002a8
307cfd24fcff021f
01bef9b7003e07c3
c7ffff0fc7fffd7c
07c0ff5a07f801e9
3f8000000fc0fbef
fa73eb5ab66d4130
565afc7aa78045b8
7c4005ac3c0005ba
1000038f7840f938
01f800ef01f80614
0000fe5c0004feef
fc4305faec03070a
0000027ff841ea6f
4378ffcd0170fd2b
038c085703f8f676
de9707160606f939
f8fffe4ffffffc68
0006fa9c000c01d3
e3bffd79c1bbffcf
cfff02a7c7bfff2a
b7c7fe0fffdffc55
0600062f87c1012f
7c00fcc33e00fc2d
fc1001287c00033d
ffff01bffc3f02a6
83ffffc77fff005f
0ff3fbf587fffbad
0000fed303e00519
600000000000f9a8
a8c4ec8b77aaed65
16fc51711b2d8903
f800004a7c00fe54
e020037ff020011f
81fc004e81f80833
0006023503ccfdfe
fc23ffed8403f93f
ffff0605ffbb0907
bffffbd7fffff74a
1feff165bffffba4
0001fca902460377
7878fe0da830fd94
001e0083403cfcff
c3ff0cdfc1ff0696
004e05970018021d
23e300bd7be70197
0000049f03c0fbee
f800fe430000feea
fe01087cfc00011d
ffff01e6ff1bfa57
3fffff8ffffffebf
0cf805d707fb03cf
0000faef00f8fef7
c02000000000fd6f
b111a9059e5b141a
740929bdef12bf84
f80302447800fd34
d03f0573f03f00bb
9fffff0f9ffffce3
0206fc6503feff4e
fc13074d040300d5
f8df089cfcdf0b57
20fffa1730dff585
00ecf52600f8f204
0200fb990100fc2d
fffd022fee31fce4
9f3e028fff3cfd7d
ffff06c6dfff0629
0000ff6d0000f8de
40f8fa63fbf00517
0000056f00e801e8
e00100980000fd2a
ff03fb53ff0300bb
ff91065cff83fa5a
7ffc00867ff900c6
0c7800ae0670fdbc
007cfbe7307cf9a7
803f0000003e000d
840958d3ee78b6c3
05e9d1be55eca240
ff1f042bf0030174
ffbf00bfffff04b3
bffffbf3bfff0343
020cfb351ffeffcf
ec03028a0400ffe5
f041048cf8430a1a
0160fafb002005bf
03f8ff3f4370004d
02040627039cf3f6
ff9f01cfcf170536
3f9ffdaffffffd8b
ffff03c9bffffedf
1136f48e18040539
c4fdf598ffff06eb
000cfdce007cf648
c307f8eb0006044f
ff83fb0bff830108
ff81fa43ff81019f
7ff8ffd87ff00188
0c380539041003b3
f8fffb1afc7e0489
803f0000807ff996
3c737415ed0faf3f
fcda93560550ade7
ff87fc7ee0070768
ff9ffb4bffdfff3f
3ef8006f3ff002ed
030cf83e39fc0865
cc0301aa040002e5
ffbf0cf7ff230cd7
fffff24affff0865
bffff9e4bffff9c7
07c7f465bffffa34
8b81f0630180fd4f
7fc0ff0fffc10216
3cf801eb3ef0fe5e
31b604f9380c0494
877d05dfe3ff01bd
393ffe790c3e0bf6
df87ff2fdb8f04ec
ff81fb6fdf83fc5a
7e00fd733f80fd33
7ff8fe4b7df0fcfc
0c18fa5c0000fd7f
fcfffa38fc3f00fb
003f0000f8ff0319
3645b1c6de4bdc08
6198da80d517a45e
ffc3013dc1870188
078000feffc1fbc7
7c3002e93c000125
71fc034578f80785
8703003f000001a5
ffdf0ff7ff9f1007
3bdff2c5ffdf0e5c
27fc091723df01ef
0724fecf03ecf2c6
5fc1fd5e07c0fe0f
1f80ff661fc0f8b6
7c00012b3e000428
71f60594780cff8b
06180bebc3fb02ff
ffdf05a60c3c02ef
a7c709efffcffe19
0680fdaa07c108bf
7c00f72b0c000434
fbf8f94379f00616
0c02018e0000019e
fe7f02cffc13feef
303f0000ff7f00a3
7239955e34eb41e2
8d6c2ec0c419355b
c8e3fb4b804703e5
0000ffcb0041008e
e01002cc0000fe49
f1fffefaf8fc0159
060201b500000515
fc4102ecce03fc9f
3000037f7840030f
41f0012d00a0fd4c
03f8fdef43f8006d
2fe6fcbf03e4fad3
0780fe4607c0fb0a
7e0004d92e0003d8
fffffedfffffffbf
1e00fac89ffffd6e
fcc00bb51c00fd3f
10e0fbdef8e7fc16
00000c2e00e00abe
400003e40000f3c4
e3f905e6e0b0fe1c
000205264004051c
ff13fe4ef803f693
ffbf0000ffbf015a
6f8155303a4c7193
ed075c87af60886d
a0f3fe9f1063fa4b
0020feaba07801da
c003fe7a8000fc29
ffffff2ff97f08d5
060203f507ef025f
f800022c880107b3
f8fcff5ff820061e
80f8fc3ce0fcfb9f
00c8feff00fcfecf
01e0fab301e0feef
0000fd4d01c001cf
600005fd00000ab3
fffffdefffff0843
3f00f8a83fff043d
fe73036c3f00f938
38780f16fe79f967
000008ff00780445
c003fb8a00000aca
c3fbfd0cc077fd6f
000202ec0004fd0a
ff03ff2df90304c9
ff9d0000ff99007c
63dd9d844bb84634
ac6bbe1195a28a8e
407f005e00160458
003ff949f07f0736
fc07ff6f820ffddf
fffffd8fffff0a65
0602033587fd014f
f801018f080106f3
fc7ff8f7f81f044e
01ff01effbff0618
01fcfdbf01ff05c7
03f8008d01f4fdff
0000013f03f803c3
c00003bd000001df
c001fd4ef0010083
400006fa400002ff
fe03f7a84c00f8e8
fe3f03e6fe3ff7e7
f83f07cffc3ffaa6
f3fffc55f83f02dc
87fffd8fc3fffd8f
0006faea860df68b
ff83fe0bff87fedd
ff800000ff8100df
ad8adbc7b12c4c06
7760e60fd9913095
f9ffff1e701cf5e6
803ff899fbff0606
0007fc6f820ff939
f3fbfc44f9f706b5
000002af03f8feaf
f807ffb70800fd0f
f83bf96af817030e
73fffb76fbff04d8
03ff044703fffdc3
03ffff9c03fffede
023e096303fe02d3
f807001f000e00af
fbe107e3f9e3ffcf
8200063a83c0f634
f800f7448000fab8
f81c023ff8100164
f81ffa06f81f05f6
fbff011cf9fff7b7
03fffcbf83ff0237
00060367000d01e4
f3c30523fbc7001f
0000000003c002d5
9489e0bcd3930f71
7f71e44e75664001
