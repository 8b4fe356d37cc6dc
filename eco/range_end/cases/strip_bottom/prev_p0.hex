0493e4839d3c783c
d1e0e8c85d58efc3
01800cb900080b8d
cf81e95cc78be94d
fffbf16efff30c65
3ff8ebaf3ff80206
3ff2f23a3f801870
3ff810b4fffb09e8
0080edec18880ee7
f803e7f4f40306a5
f1f90503f87bfdcf
02080a9f01f816e2
fe03ed5904000ece
fff90f94fffb1381
0000129a1e78f931
f803e9251002f029
f8030c90fc030427
f3fbec71f973f6cd
07f800f703f8fa23
0e00fdab0708eb22
f8790a89fc7b060d
00000bdb1078fb2c
e0030069000017f2
f97317c8fc03e8e3
05fae5df96b0d0c8
701920550e889831
83f7ff3881ff165e
07c0f7f287c307bf
3fc0e8e40fc0ecbb
3d80fc563fc0071b
7f0011c43b001895
7c78fc957ef01179
0000183f38400eb8
4000eb53000015ee
f1ff0210e03b0605
038c15ecc3ffec53
de0300c806001583
fff916c5fff303aa
0f0c0f1f37081769
fe07f42aff07060a
fc07ef2afe030a97
ffff1235ffff0a9d
07fcf1cf97ff02a5
0f0000ed07801890
fc7f0d99fe3b175c
103efbe0f87fe986
c00317888007e95b
fbfff199e003f025
fbe891e672c3ce9e
1b5f9b6c7b9cf70d
1ffff7fc9fffebcd
05c00e8c1fe2f51c
00c0f34400c0130e
0000f5920040064a
6000f1d20000f486
fc30019ee600f363
f026ef97786cf7a7
c007e8e5800308e8
f3ff026df13febf9
07cc1787c7fff1c5
1c02fa04040009c2
fbf1169dfcc11316
0f8cfdbc2388feb0
ff07e780ff87f562
ff07f0d3fe03f79a
ffff02bdffffea2c
0ff80e781ffcfc7d
0f0008a20f80f966
fe3d0ea77e00fe2b
ff3f08f4ff7ff6c0
800301b6800f12d5
f3fff605c0030845
3d9d17452c74778f
62ec9572759db4d1
3fff00b4bfff1534
0060eabd1ff8ef3c
00200ce20060176b
40000da50020fa44
c0000bc4c0c413d2
ec1012d08000f6fb
fe3f02defe3f0a2a
f80f16abfc1ffbd7
ffff041dfffffe1a
06ec09c387ffeb4b
0000e8260000f4be
f1f905cbf001f950
07c0fa0243c0f038
1e00ebce0fc010b0
fc01ff6e3c00fbf3
fff9f21dffe30b68
07f8f3ed1ff817d2
0f80ee3707c0f186
ff00ec213f00fab5
ffbf08ecff9f0cac
980ff6fa9c3ffc90
f0f71638f847e901
d6c8c93e03301642
fe2387f06a98214f
3ef009e13fe012dc
0038fc593c78ee7e
c03e0373207e104e
c1ff07f0803f11e7
87c70847c7fff3ab
980108940003f68b
fc1fec9cfc17f239
ff0f06c9f80f012f
ffff12a6ffff0cbc
0068054f0ff80adf
0000f1fe0000f1b6
e3fffea7e133ee67
07e00618c7e5114b
000006b204c0e94c
f800ff2600001493
fff0f178ffc1fcda
01f0ed1603f0ec1f
00800e7f00c01196
6f0013fd0000ff00
ff810e65ff810abc
fc0f1420be1ff111
f8fff6c0fc7fec40
bfcfd85d6d7e263d
7a3219d6aaaca8b1
38300db13e40fc10
603c163d3018eb88
c17f0e73f07e01ba
87fffd2883bfef7b
0eff0c3a8fff1125
380301a41c070216
f001e92ef003ff75
f78701dae00104fa
fff9fb96fff30a44
00380d5b0ef8f2f6
f00ff75e000c0e08
c7ff1661f3ff15a8
0c6017d98ffffc8e
0000f4420820ee96
e003ffc440001113
fff1e71afce3f744
00f8181100f8fe48
0040182d00e014cc
0000fadf00000db0
ef80f612c0801645
fc0712cc3e00fdee
fc7ffb47fe3ffbc7
b9327d0d941ac879
9e4fc86c1fea8daf
7810182b0000edb0
f83ff1c8f8181535
f3ff0455f9fffb90
87fff1f287fff55c
0e08183a0ffb0fe5
780606823c0411c3
f003ff37f803fe0d
f7c30509f20318cc
07f0f60dfff113af
001c11de0238f161
f9df1496781e1124
87fff61affffe80a
0c38f49107f8e9e2
f80e18a93838fa2c
f807ee0cf007fa8e
f1f9efe5fc73fce2
007c0223007c1034
007efafc007ef54b
0003ffe100670547
c000ed2e8001ff38
fc00feeb3c000fee
fc3b12aefc13ed17
1853ae64db5ee1f4
5e2aab9fe1d8d536
f81c164c8000e85a
f81fe97bf80fe734
f3ff0d4cf9fff591
03f0116403ff0ddf
000007540200f3f6
f80ff44f0800e725
f9cf033af81f16f7
81e30731fbcfebb5
03f0058d8bf1f9e1
000c02240218ef7d
f9ffece4f80f11a8
03f1f281fbff04d5
0010f6c7021002e0
f81ff52f781ce8c0
f807fbb9f80ff1e2
fbfbe805f833fd6c
03fef942f3fdfb7b
83ffef3683ff09dc
83fffe7983ff0700
8023137483e70fbe
f80009890000fdca
f81112d1f803fea2
f879f054fc7bf893
0000e8e4107800e1
e003ff40000003d6
f9730188fc03f913
0788f68ef3fb11ce
de03f17d0700100b
fff30966ff03f9f1
1ff8fe33fffb06c7
0008ffe903f805ad
ee0311cf00001552
fe7befccfe031873
38f8f21cfcf1f094
0000fe250008ff1f
e38311770002eb00
dff915e5fffbf0d2
0ff8164a0ff8fd7b
1c02e8440c00e857
ff83e97bfe0305a6
ff01084cfffbf814
ff030d3d3e000eaf
de79071efffb165d
0000143800780731
c003fc010000095c
c1fb1495c003064d
fc7f128efe3bfcbc
103ef3d4f87fe767
c003f8cf8007f4ae
fbff03f5e003f7bf
8ffff5b8ffff14cc
1e0010f60f00f229
fff30871ff83f6a2
1ff818e9fff9ee6c
008c05d303fc078b
c003f557000607bd
fc03fb1ffc03028d
f07f0a77f871f888
010e175a003c0d74
fff717f2c387f158
1ff8f0e7fffbfde8
1fc8eb481ff8121b
3c02fbc71e00ec39
ff83ecf3fe03ff07
7f001626ff8115cb
ffb7fe2c7f000679
ffffebceffff06c9
3f3e07e83f7e0166
df7fed359f7ffd7d
9fffeef19f7f02e8
fe3d18707e00ee23
ff3ff2e5ff7f09a4
80030e1f800f131e
f3ff1734c0030229
07e0e9f5e3ffefbc
050018bb0000f4ff
ffe1f747ff00f35f
3ff817f17ff0eaeb
00fcea191ffcf503
0003fb690006eefc
f8010fe9c00102a5
fffff1fff831fd24
9f9f0532ffffe9ca
9fe7e90f9fcfe929
1ff0f8d11ff1f02d
1f80079c1ff0f08d
7c000e883e000d73
ff81f977fe03f7c3
7f80eb55ff81f565
ff80f17c7f80ec7b
7f9814a0ffd1f9ae
7fbf0e503f9cf023
ffff1662bfffff5a
bffff736bffff725
ff00fdbb3f00fd87
ffbfe71cff9fee54
980f117e9c3ffeba
f0f7ecc6f847128b
00e0f7c480f1fb42
0100f5d4000005cb
ffc1f87cc78013fc
3ff8e9f3fff0066f
3cfcee003ffcf0ec
00070375002ee978
f603f30ce003efb9
ffff17acff1f00db
3feff44effff05be
0fe0f1311fe7f4c1
0fe00fe20fe0ee31
0000eba70ec003d7
6000e90b2000f29f
fc01f308f8030b9d
79c003edfcc017e0
0380142833c01404
7f00f701278003f2
7f80f0b47f80ef23
3f800faa3fc0f62e
7f78f2bf3f000e08
6f000e2c00001648
ff810a6fff81eba7
fc0f0419be1f0660
f8fffc86fc7f0894
00f8012f80fdf760
03c20c5e01ecf18b
8f8011c787c303bb
7cd0f0623ec0f9b1
203c11ed3878fe68
400f02cb001cfbe0
e707f58ac107ff94
ffc3fb9cff87e748
3fe016b1ffe10a44
03e011ed17e01080
0060143400e0f139
0000f49d0000f667
e0000e464000fc96
e6011629e003078a
f840004afc41ed8b
00000b1610c004d7
4000ff7100000adf
ff80fb7f68000052
000015172080114b
7bb0149a2000152c
0000037000000447
ef800befc080f87d
fc07184e3e001764
fc7fea20fe3fff0b
01fefc8bf9fff825
03ef0b1103ff1277
0000f29406c3f75c
7000f81400000503
6038f48960300f02
e08f0bf2c03e01cb
c283fd1be3cff663
fc81ffe784811292
30f0fb2678e01258
00f017a300f0f928
0030f18a007005b7
801cf1d100381067
c1871158c00ff65b
c603ec40c307064f
fc7f093bcc23f40c
80e4ea3af8fff41e
8000e730000003b6
e000edecc000ff5b
0000ea8d0000faa0
c0000d5f4000e84c
0003fa1100670c4f
c0000f4f80010fb0
fc00ed683c00e721
fc3b07c9fc131429
f3ff0e98ffff142d
03fff4c107fff658
0000ef0602601714
f01004f10000fe22
c01feeebf03f022d
c1ff07bec01fe9c1
0243f201c3ef051b
0800080100000315
4078fc1870600b11
007c17eb0078f6cb
003e0a08007ceb5d
c03febb3803fefaf
c3ff0352c1ffedd7
0403ffc083ef0c5f
fc3f027d8c01f962
f3ff1109f9ff056c
0007089503ff0fc0
f023f31880030852
fe2f1497803fec8f
fbe708a2fde709ad
83ffedc983ff05eb
8023022683e7f49a
f80000e40000f4fe
f8110a7cf803f066
f3ff1886fbff09ca
03fc067303fee8df
000cf2790238f1d4
f83fefaaf80ff7be
f03f075efa3f121e
fbff0d33f83fe913
0221ec1a83ff0bc5
f80301270000f248
fbffe8e5f83f0adf
83ff14bd83fff6c9
8bffeace81fffa97
81ff0cb8823fff9d
83ff0060fbfff807
0000f2fc03fff49a
f813ee7c080003a5
fbfff689f9ff12af
000ffb3b03ff0d65
f83f1073083f184c
f81f152e001f10d5
fbff05f6f9ff0bfc
de7906a6fffbfd67
0000f0290078e8aa
c0030f9c0000021b
c1fbf711c003fbe1
03f8ec43c1f9e7d3
0788fdef03f8f69c
ff03134706000a7e
ff83ed53ff0305ac
3ff80b36fffbf1e0
3ff010d03ff8fac2
02f804753ff80bea
0000ee080008eb21
fb03112c0002079f
ff830e31ff830d72
ff030531ff031349
ff71fa2fff03ec40
1878029ffffbec11
01f8175501f80a3e
07f0179803f8017d
1ff80bd60ffaf8ee
10f804a33df8f011
0000f4190078f08b
d3ae8fa08420ccae
4c5fc581fa316c1b
ffff1341ffff0cca
3f3e08a73f7ef37f
df7f0e6f9f7ff0ca
9fff0f9f9f7ffd30
03fcf77e93fffaf1
00c00f5e03f812db
0000e80f0000fbab
ff81128dff03e9e8
7f000448ffc1f0d6
7ef00fe03fc0ee63
0078f5cd3cf8e799
0004fc30003c0b9a
e7871481c007f124
ff81095bffc30d97
7f00152a3f000a51
ff31eff6ff01f1f9
fffdf3cbffbb0c4d
9fff094b3ffeff30
0ff4f1550ffe14cb
0c30f1670ec012fc
707cf03638780b03
003eed93007ceb92
045e70666d6a51c6
68c5aa8fd3685f8e
7f98e8beffd116c9
7fbf00bc3f9ce84b
ffff14aabfffedbc
bffff6fcbfff0d0c
03fe00283ffff64a
00e0103701fc0f50
000000430000fe8e
e4000247e001f216
7f00011cfc00eac4
7e70e9dd7f80f47a
383c0cb97c78f67a
800f13ff103c12a2
c7c7038ac1870086
0e800f0fc7c1f2c5
7800189e1c00faac
ff00e95b7e00fb2c
fffcf092ff80136c
3fffef237ffe174d
07e00ea61ffe1559
0800ef000600ff29
fb7ce944783802b8
8f3f12e1d73e004a
cd5d8a1ea252a83d
b5fc1dc9bf3922b7
7f0012032780fac9
7f8003317f80fad4
3f800b8e3fc0144c
7f78fc023f000ec1
1ffcfd0c7ffcfc1e
007c148201fc015f
0007efdd004e00ee
c00116b08003066f
e000ed06c00004f1
ee10f4c6e380f311
fc3ffddc7c38fd9e
f3ff1490f97ff450
87e3f90883effbaf
0000fec304e1ff5f
4000e8920000f6da
f000006ae000ef9b
ffc01663fe00fed3
3ff00d9c7ff0f1bb
00f0f3b603f0fb1d
0000f07d000006b1
fffff28ff9bfece7
bfbf15a5ffbff5d0
b2d4fedbd86da0a3
813d71978fb54885
4000077b0000f9e0
ff8004896800100e
000007752080ffe5
7bb005b22000ed0e
fffc1830fff811e5
07fee82907fcf1c2
807f04c5007ef89b
8003ec6a8027ed91
e183eccdc003e95b
87001839c3c10b07
fe1feb260e00f005
ffff0c1dffffefcc
0ef3ec239fffeaf9
0000fe9c00200aeb
c0070aff4000ff19
c001020ce0031821
ec40f29ac0000ca5
30f005f878e0e9f7
0058f8c000f0eac4
000403050000fa22
fedf1689e0c7ebd8
0080fd34000104a1
87917f2061dcff74
94f5cb752dc15fb5
8000f96d0000feba
e000fd01c000ee3f
0000066d000001f9
c000f8254000f14a
4ff81453c1f00816
07fe029007fcf7f5
0e7f0332067ef213
901ff015b83ff79b
e1fffa43f03ff683
03811443c3e7ef66
ff03106407001349
ffffeea3fff7f516
1c38ea5a3ffcee55
301e011c103817ee
c02ff5b6e01f1292
c7870bdec10f0692
dc01f8acce03ee1b
f8f80908fc7115bc
00fcff7e00fc1219
80071409000e0b1b
e0631269c0e7f0bc
0000fae50000f82c
b4be245f80817348
6a20874021ad98e4
000704db03ff0fc8
f023f7bb8003004e
fe2f15d8803f0655
fbe70379fde700ad
8ff8045985f1feda
07f803f807f8ec63
0e3ee7ee06181040
f81f0900fc1f1386
f1ff003bf87ff1e0
0380fdf183ff15eb
4e0006e000000b93
fff1edf8ffc10a97
3818e8c83e701725
f83f0a01301c17b8
c1fffd7bf03fe77a
87ff17c1c3ffedbd
3c0307fe860705e0
f9ff18c3fc3f0a72
01ffea41f3ff165a
000ff9e5007ff773
c03b0754803705fe
c03ff9fe003df66e
bff4062515ee43cb
ad145bfc5067d4e7
000fe76503ff03e9
f83ffeb7083f05e3
f81f091f001ff0b3
fbff07a5f9ff0008
0bfbec2901f1f2d4
03f8ea8b03f0eb3e
0800ed200000e77f
f81f0accf80df958
f3ff183bf9fff0dd
03ecf8f583fff254
0000040d0000ec22
fa00145af8001260
7808e8077000f721
f83fe7f1f81ef62b
f3ffee5efbfffb40
03c3131b83ff012d
080004dc000015ee
f9ff058ff8130e19
03ff0177fbff071e
003f086b03ff05de
803f0eec8a3f15bb
f83f12cff83ff72f
247666a64784cd3f
666c1b954291a700
064da964fe381515
80ec0bbbb1436f28
e703000021000000
ff830000ff030000
fffb0000fff30000
3ff800003ff80000
3ff800003ff80000
030800001ff80000
fe03000006000000
fcfb0000fef30000
01f8000031f80000
0002000000000000
fff30000fc030000
1ff80000fffb0000
0000000000780000
e003000000020000
f0730000e0030000
01f80000c07b0000
0278000001f80000
0002000000000000
00000000d08b0000
e7830000c0830000
fc7b00003e700000
0078000038780000
a0458e62e0119819
9db7b46b15d29620
c783f3fe038006ca
ffc308a6cf81f28d
3fc00227ffc1f4cf
3f8012813fc0f28c
7ff807793ff0f66b
188c0a783ffc0b55
e00305260004faa7
f879fe6fe801ee35
01fc0ea371fc03c4
04060a2f030c077f
fff30ea2ee03f2ea
3ff8fb22fff90b35
100ef44a003c0edb
fc0f03a8f00fedc6
f83ff91efc3ff77b
c3ff093ef1fff2a2
07fc02f687ff0148
9e7f04be073ef6af
b84f08aafc7f071a
8001082c0000fbfd
7c30ff81000002a7
fbff0139f83ffeb9
5bd8c51b6e3dc213
e724d17193be3f88
87c0053f83c7ff69
0fc0f2fc07c0faa3
3fc004bc3fc0ee95
3f0011163f80fd57
7ef00aea7f000b95
384c0a597c78fdc6
0000101f0000104f
e03904464001f1e4
c3fff2e4f1ff0161
06060e7403ce0f8d
ffc302cb8e030099
3f3810bafff110b6
7f1e048b0f1c0a2f
fe0f0858ff1ff6bb
ffbf077efd1ff31b
fffff1edffff0c56
03fefe5e1fff02fe
0f1ffb67070400be
ff7f092aff7f08ea
9f23f1a2bf67ed77
f810f9c49c00f62f
f8ff0346f81f109f
ee59b87526cd7e8d
6d490041742b4c34
1fe0f75d9ffffa5d
00c00c6f05c009cd
0000053b00c0f735
0000f8170000f8d3
e600f7d46000f613
787cfa08fc30012f
80070699f83ef3f8
f13ff25ac007f076
c7fff646f3ff018e
060006b307fe11e8
fc010d670c00fbc5
7388ff21f9f10e7e
ff86f7e3078cfe5d
fe03f99bff87edb1
ff9fee6dff83f4b4
7ffffd9effff01ae
03e0fac73bf80ba9
0780f76703800723
ffbf0ae87f80f498
ffbf077dfffff9f1
fc03f88fbe07f884
f87f08b5fc07052a
68316e5f27165ae2
ba5607f61904278c
3ff8f3edbfff0085
0060107c0060efee
0020fb5500200943
c0c00e1340000986
8000f96cc0000865
fe3f06dbec100ca1
fc1ffd58fe3f01ef
fffffe6bf80f10ac
87fff1fcffff032e
0000f78f07fc0744
f001fb510000ef17
e3c0f509f1d103fc
0fc00b1107c0fc63
3c00fd540e00f1ef
ffc307f97c40ffcf
39f012c320000ef4
03fcf26f7ff8f619
00c00e3700c0f267
000000e100800c3f
6f800c264000ff1f
fe07044a3e000b4f
fc7ffed7fc27142f
abdae4b79065b0ec
d30ccda806525ea0
3878f3cf3ef00682
207e0b0f0038fd2a
803f0c28803e02b4
c7fff79cc1ff0641
0003f90c87cf06a8
fc13f55a980105c5
fc0f00fffc1ff1bd
ffff089dff0f047a
0ff8074fffff0d87
0000f4b70078038f
e003f2980000f64f
c7ef0d3ce3ffff28
04c0f0ad07e00419
00000f24000004a3
f801158af000ffa7
6cf0f985e0000145
00fcffc9fffcee9b
0060108d00ec1452
00000af100600bb1
c0000169000001a2
fc00eeb220000d8f
fc3ff121fc03f489
542c3acbd5a76b0c
187c6bb4c96dcbe0
0018f0790030f935
f07e012b703c0ffe
81bff40cc07f0a94
87fff8ed83fffe19
0e07017707fff633
f803ff4608030175
f001042bf001f0bf
fff30695f98701bb
0ff8f727fff9fd27
000c09d90438098c
f1ff0fd9f00efa2f
87fffdaff3ff1242
0060f1e707f0ed4d
00000d040000f6a3
f80bf96ff8130025
fff6feb3f005f3ad
007c02a4fffbf496
007efe2d007c02a4
807f073101fff557
80230844806701b5
f800f3c90000ed02
fc03f697fc01113a
4ef7e125d85b58f1
4a1f2af60ad9c1b6
f81c0f06801013bc
fbfffcc1f83ff629
83fff7bdf3ff02d6
03fb0b0f83fff5d3
0000f8a70208117b
f803fe6e78060453
f803134df803ffc8
fbf10dfff9c3031b
03f8f4e203f0f90e
081e0db5001c0cbf
fbffeeabf81f0f57
03f9f083f3fff275
0038fb5d03f8f752
f80ffbef080e13aa
fbdfeacbf817f2bd
8833ff1df007feaa
7bfdfb53f9fbfddc
03fff54703fe082d
83ff008a83ff0611
003f0f8503ff0c4f
f80301558007f7ff
f80308adf803f5b7
00000000d08b0000
e7830000c0830000
fc7b00003e700000
0078000038780000
0000000000080000
c8030000c0030000
fff30000f8030000
0ff80000fffb0000
0608000007f80000
fe03000004000000
fffb0000ff830000
1af800003df80000
000a000000700000
e003000000000000
e7fb0000f3f30000
07f8000007f80000
0c02000006000000
ff030000fc030000
fe790000fffb0000
107a000008000000
00f8000000780000
0000000000780000
c003000000000000
c1f30000c0030000
b84f08aafc7f071a
8001082c0000fbfd
7c30ff81000002a7
fbff0139f83ffeb9
87bff9e9f3ff1395
de07f5fe8f0ff57a
fff307c7ff07fc02
1ff8ff54fff9f44d
0000004a03f804be
ee030c7f00000fb3
fe71f45dfe031284
38fcf68d78f8f405
0008ff0600340af5
e38f0c688005efb1
dfff1056fffff503
0ff80ffb0ff8febc
1c00eeb50e00ee88
ff83efccfc070507
ff3d06cdfffbfac5
ff3fffbd3f3e0ccf
ffff0207ff7f05fa
003e1009807f0562
803f0d1d803f023c
c1fff9d2c03ffd12
ff7f092aff7f08ea
9f23f1a2bf67ed77
f810f9c49c00f62f
f8ff0346f81f109f
03dff839f3fff4dd
2707fa520107f86f
fff305f2ff83f973
1ff812aafff1f33d
008803d413f8062c
c003f8a800000e43
f8010c9afc01019e
f07e0738f830feb5
011f10cb003c0925
efff11c3c38ff5e9
1ff9f4b8fffffdc9
1ff80feb1ff80d4c
3c00fd681e00f1fa
ff03f0d4fe03fff8
7f0010c7ff81110c
ff9ffeed7f1c054a
fffff0afffff04da
3fbf06c9bfff0137
df7f0a6f9f7ff59b
9fff0b9f9f7ffe61
ffbf0ae87f80f498
ffbf077dfffff9f1
fc03f88fbe07f884
f87f08b5fc07052a
0040fb15d0fdff27
0180f9550000f85f
ffe1f9d8c7800f2d
3ff812927ff0f0dc
00fcf08a3ffcf5cd
0003fcea0006f29d
f8010b2ac0010226
fffff61ff835fd75
9f9f0393ffffeffb
9fe7efaf9fcff03a
1ff0fa821ff1f50e
1f80051d1ff0f43e
7c000a393e000954
ff83fac8fe03fa54
ff80ef96ff81f7d6
ff80f53d7f80f14c
7f980ec1ffd0fb7f
7f9e0ac13f9cf554
bfff0f0bbffff33d
bffff94dbfff08ed
000000e100800c3f
6f800c264000ff1f
fe07044a3e000b4f
fc7ffed7fc27142f
91fc021ff8fff261
83c20a0f01ecf74c
07000f2887c0102d
7ff8efa40c00f825
38fcf2a17efcf50d
00070256002eefa9
fe07f61de003f42a
ffff112dff1f00dc
3feff80fffff03bf
0fe0f5a21fe7f802
0fe00b330fe0f362
0000f1580ec00288
6000ef8c2000f6bf
fc01f689f001099e
78c0035efec112a1
23800e7931c00f65
6f00f9a2278002a3
7f80f5257f80f3a4
3f80079f3fc00d6d
7f70fd633f000a02
00000af100600bb1
c0000169000001a2
fc00eeb220000d8f
fc3ff121fc03f489
fbff107efd7ffb76
03ef098203ff0e28
0000f83502e3faad
e050faa500000574
203c0d2ee0780c83
400f01dc001efcb1
e707f87bc107ff85
ffc3fcfdff87ee59
3fe00f82ffe106f5
03e00cbe17e00b41
00600ec500e0f5aa
0000f6ee0000f968
e00009f74000fd27
e601102ae003053b
f840ffebec41f1ec
00c008b730c00348
00000022000008bf
ff80fc3f600000a3
2000064620c00036
601005232000f2bf
807f073101fff557
80230844806701b5
f800f3c90000ed02
fc03f697fc01113a
ffff092bfdbdfa36
03fef0ef77ff1477
0000f68502781305
c002f9f500000454
f038f70ac0310ba3
f18f08c3c03f01ec
c783fd7cf3c7f8f4
ffc1fbdd8e010e63
3ff00f227fe00725
03f00c8e03f0fa99
0070f46b00700418
801cf64200380b78
c00f0d29c00ff98c
c603f221c207045f
fc3d029ecc03f74d
f1ff0d7af87ff76f
0000071f00400257
f800f16d8000ff8c
4000046e0000014a
c000fa464000f4cb
83ff008a83ff0611
003f0f8503ff0c4f
f80301558007f7ff
f80308adf803f5b7
fbff0ba9f81308ab
03fc058403fcefdf
01fcf5da03fcf545
801704828a3ffa1f
f81f063ff83f022e
fbff0a44f81ff004
03c3f562f3ef038c
08000552000002d6
7bf01032f9e00ce9
03fc137c03f8f83c
003e06d903fcf00e
f83ff114883ff41f
fbff02f3f9fffb08
8003000183ff09ff
f81f026e08010366
fbfff9caf9ff049d
020ffd1c83ff0c91
f823f6b9800705e3
f83f078f803804d6
fbe702caf9ef00b9
00f8000000780000
0000000000780000
c003000000000000
c1f30000c0030000
04f80000c2fb0000
21f8000009f80000
0782000003800000
fe030000ef030000
fc030000fe030000
fdf30000fc030000
07f80000fffb0000
0400000007f80000
ff8300001d020000
fff90000fffb0000
1ef800001ff80000
1000000018080000
e0030000f0030000
c0790000e0730000
0102000000000000
effb0000c7830000
3ff80000fff90000
008000001ff80000
9e45bb8844bbd2c3
08e52da102d796e4
ffff0207ff7f05fa
003e1009807f0562
803f0d1d803f023c
c1fff9d2c03ffd12
00000f78c2ffed24
41f8f97d0078f91d
038007ff03c0fedf
4e0003ad0780f310
fc03fddb7e0004e9
fff71490fe07f450
17f808abffff0e01
0100f6d907f80316
ffc30a683f861262
3ff00962fff3082c
18380d9b1ef0f1ba
700eef91300804e0
f03fefc2f00f06b0
f9fff28ef87fece6
83cf012e81ff1276
8fc1fa2f87c31219
3ff0f5d20fc008c7
0000f69c387802b4
a55e86738eafebd9
00491380c8ba7f02
fffff0afffff04da
3fbf06c9bfff0137
df7f0a6f9f7ff59b
9fff0b9f9f7ffe61
01300df19ffffc72
c7ff0f7c03ff0e8c
0fe0fd6f8ffef7bd
1e00ef951f80075f
ff01f3977e00020d
fff30c1cff030309
3ef8ed3afffb1301
1080ff181888fe9b
e3c3f69601c20104
03e0059f07e00cff
000009220000157f
fc1f0f1a7c0c113b
fc1f09befe0f02e2
fffff012ff3ff67c
0fff0efcffff071c
0fc00cfd0fe3f4b6
387007540c00f638
203cf2437078f5e7
aa169aa2bc8f7d8c
87b2c16928bac24a
7f980ec1ffd0fb7f
7f9e0ac13f9cf554
bfff0f0bbffff33d
bffff94dbfff08ed
01bc022fbffff86b
c7ffeb1407fffb22
07fcf68d07ff0dec
2000ed1f2080ffa4
fc01f0152000f237
ffc1efb4ff83023d
3c78f8abfff9f301
3044011b386809aa
03e0017601e2fbc9
0020fa7b03e00156
400c0ba60000f029
ff0f0833fe0f0c0d
ff070c7aff0f0932
ffff11aeff970252
1ffe0f2afffff5fc
0600ff6a0ff00a57
781001d90c00f4e1
d73e003bfb7cf135
cf25a02dfa561362
306224cea7994fb1
6f00f9a2278002a3
7f80f5257f80f3a4
3f80079f3fc00d6d
7f70fd633f000a02
3ffcfddd7ff8fd7f
00f0013f03feef1a
00000bf800400fe3
0000fe740000fd7f
e00003424000ebef
e300f682e001f237
7c0001596e00f717
f97ff7b17c3cf80b
83fffccff3ff0e21
00fc067b07f80be9
8006f225000cfa51
e003f3dcc003029d
7e01fb6df003001b
fff1f50cffc30e30
03f0fcee3ff0092d
0000050202f0f777
f9bef2e80000f74e
ffbff9a1fffff6ff
130de3ede5f233bc
aef026731e6713f0
00000022000008bf
ff80fc3f600000a3
2000064620c00036
601005232000f2bf
fffc10d1fff80c96
07f8f5633ffafb8f
00780e7307f8ed6a
800ef0e2807c0376
c003eeec8007f07b
c38107c8e1c3f2ce
ee00f687860010da
fffff4ddff1ef047
9ffff16affff08ae
003cf5cc04fc0d03
4007ffba002e0b99
e00111a2c00307cf
c00008d6c001014d
78e0f118ec40f69b
00f0f21530f00449
0000fbf30078fae1
e087f279000001f6
40810322ffdf103a
b506cc6584f9d4b5
011d8f6e3da4656c
0000071f00400257
f800f16d8000ff8c
4000046e0000014a
c000fa464000f4cb
43f81004c1d00607
07fcfa7607fcfa86
047ff56407fe0181
803f0296003ff91c
f07ff994c01ff3e6
83c7f397c3fffc04
0c000eba06011094
fffff7f7fc030c05
3ff8f326fffff274
003c127f0438f01b
f01f0d73701e00cd
c00f04d3c00ff867
c403f18cc38708af
f8710efd8c01fa0d
01fc0d3af1f80699
000c07ac01fcff7f
cfe7f41d80060dca
0000fa9dffe3174c
b6d37d1f96384af7
d4566e3a9995e91f
020ffd1c83ff0c91
f823f6b9800705e3
f83f078f803804d6
fbe702caf9ef00b9
83f0058783e3ff7b
03f8f0fc03f8f184
003c0cd1023803a9
f81f0e47783e090d
fbfff541f83f0661
83ff0f2cf3fffffc
00000844020003be
f9c107b8f801107b
02301286fbf0f239
081c12390018eea9
f83feeabf83f0742
f3fff2befbfffdfc
8007043183ff1042
f83f07c30803064f
f3ff0f8bfbff1194
03fff92403fff0a2
89f704cf000ffbf6
003df96ffbfb101f
3ce1c8020ee2756a
bcd211f092256ab1
500a2d62a0776f1c
456024ad40bba8bc
c003000000000000
ff830000ff030000
fff90000fffb0000
1ff800001ff80000
0008000003f80000
c003000000000000
fffb0000fe030000
13f80000fff90000
0000000001f80000
fc03000004020000
fffb0000fff30000
06f800001ff80000
0000000000080000
e0730000c0030000
00780000c0790000
0078000000780000
0008000000700000
c003000000000000
e6030000c0030000
ff030000ff030000
d8fb00001c700000
0008000000780000
f2a3c8989be4694c
d9b22cd556c0b8cd
ff8f00019f0f0001
ffc70051ff870051
3ff00031fff30081
3ff800513ff80051
17fc00613ffc0031
8e070011070e0001
fc710001fe030001
31fc0001fcf90001
0004000101fc0001
fc03000100020001
fff90001fff30001
007800011ff80021
000e0081003c0011
e03ff297c03f0061
c07f0031f03f0071
83fff643c1ff0061
803f01e983ff083f
d80f0001803f0041
c0070031c0870031
ffbf0ae7c003fd7e
f87f0041bc7f0001
007e0021b07dffca
77d4317ceec52b27
3b7ee99f16be7157
ff87f51ebf8ff57f
7fc1f81fffc305c7
3f80f64d3fc001b8
7ff8f3ec3f800e02
3efc07767ffc052a
0007fc08108e07b9
e801f396e0030387
f1fc02a5f879feef
030c04cf01fc0924
ee03f73b0402068f
fff10786ffc30ae3
00380aac3ff8fca3
f81ff257001cf6ab
fc3ffa3cfc1f02d9
fbfff673f93ffb3f
8fff0149d7ff078f
013ff8ff09ff02b7
e77f05db033f046f
1f03f8a9ef6f07bb
df01f7231f0106ed
fe3fff2a3e10ffd2
f8ff0387fc7f0def
ad6957fc441a49bb
1449eb51439ad999
3fc000083fc0f58f
3fc0f2c61fc0f60d
3d80fe283fc0030d
7f0007f63f000bc7
7c78fe777e78080b
00000b9f304007ea
4001f5e500000bdf
f1ff00e2e03902d7
03ce09fec3fef715
8e03005a06020945
fff10af7ffc301ec
0f1c068f3f380abb
ff1ff93c7f1e02fc
fc1ff5fcfe0f05c9
ffff0867ffbf04ff
0fff020ffffff62e
008c00ff00fcfecf
c7bf076b01960674
ffef0919cfff06bb
bfa306aebfa7f533
fe1f0c7f3f000b77
fc7f07f6fe7f0217
224e05d31782c782
44077a60ef187641
00c006de3fe0f8de
0040f9d600c0085f
0000fb340000041c
6000f9344000fa88
fc3000efee00fa15
f03ef7a9f87cfb89
c007f597800304fa
f3ff011ff13ff6bb
07fe0bd9c7fff967
0c02fce606000464
f9f1090ffc010898
078cfede7388ff72
ff87f2e2ef86fa54
fe03f7e5fe03fb9c
ffff00afffc7f18e
0030000017f00057
7ffe043b39fcf95a
00c00bc801fe025a
0000022200c00adf
400003e30000ffc8
7c00046b3c00094f
fc3f00b8fc01f583
49be7336747ed408
2b50d3faa9e55f7c
0060f42f3ce0f5de
0020069400600b9d
c00006f70020fc66
c00005f6c0820a74
fc1809328000fb2d
fe3f014ffe3f048c
f80f0c4dfc1ffe59
ffff026ffffffe9c
07fc050587fff68d
0000f4980000fa3f
f1f102adf001fcd2
07c0fdc4e3c0f8ea
0e80f62f07c00792
7c00000f3c00fe55
fff1fcefffe105ba
0118ff3f301001f6
effe053b67fcf5af
07e30e7e0fff058b
07e009f207e00a12
8020026a076001f3
e000f39300000b4f
f011100bf800f9da
ce7cd621afa53c60
a1cc678e42748f83
003cfe1b3c78f7bf
c03f0235003e08cf
c1ff04d2c03f08e9
8007f1e3c3fffa1d
cc0104760003fb0d
fe1ff53efe1ffd19
fc0f036bfc0f00ef
ffff0968ffff05be
0278025f07f804ef
0000f98f0000f858
f1ffff89f003f6e9
07e002aac3ef09bd
0600038407c0f47e
7800000800000be5
fff9076af8010fbb
038402e47188f6da
cffbffddc7f6f6e7
3ffef9523ffcfe54
3fff03be3ffe041e
3fbf0b8f3fff022b
c003fbff8000f3c3
f003fa18f0030306
3849cc3879286baf
74ff082868fc1c06
f83f0c9f0038f45a
f3ff0412fbff0472
83fffeaa83fff63d
03eff8d483fffa9e
0003014602070118
f801f52ff803ff47
f8070089f80103bc
f3f9fe18fbf30496
0238072d03f8f9c8
f80efbff000c06ca
fbfff3fcf9ff0ada
03f0f24e83fffe9f
0000f87403e0f9f3
f803ffa6080009c5
fbf9efecf803fb5f
0bfefeeaf1ecf17c
03d0085f03d30958
03d8f7f803d806fe
03d8013b03d80592
001cf1530018004a
f80701d6800ffbff
f807073ef80ff8c8
e6030000c0030000
ff030000ff030000
d8fb00001c700000
0008000000780000
c003000000000000
f0030000e0030000
fff30000f8030000
0ff80000fffb0000
0f0000000ff80000
fe0300003e020000
fffb0000fff30000
0380000013f80000
eefb000007f20000
0000000000780000
c3f3000000020000
07f80000c7fb0000
1c02000006000000
fc030000fc030000
f0f90000fffb0000
00f8000000780000
00f8000000f80000
0000000000780000
c003000000000000
e1030000c0030000
c0070031c0870031
ffbf0ae7c003fd7e
f87f0041bc7f0001
007e0021b07dffca
80070011800f0021
f8070091c0070031
fff700a1fd07fe43
07f80081fffb0091
0400015b07c00071
fe0300910c000081
ffff0031fff30051
10c4f91e3dfc0051
0038003700700061
600e0071003c0071
e7ff0061f3ff00a1
07f8009187ff0071
0c0000a106000091
ff030011fc030051
fe790001fffb0031
107c0001183c0041
007e04f3807f0031
003e02dd007c0081
80070061800f0ace
c1cf0081c00f0041
1f03f8a9ef6f07bb
df01f7231f0106ed
fe3fff2a3e10ffd2
f8ff0387fc7f0def
800fff5190fff86e
e707fcb3810ffbcf
fff30688ffc7fd73
1ff000153ff1f77e
0000fffb13e0058d
fe00096f00000c74
fc79f71efe010ec5
307cf91e78fcf756
0018fef7003007c6
e39f0919c01cf2d2
dfff0b37fffff874
0fe00c3c0ff9ff0d
1c00f3960e00f329
ff83f47dfc03ff21
ff3d04defffbfc66
ff3f002e3f3e08bf
ffff0208ff7f04eb
003f0b4a947f03f3
803f08be803f016d
c0fffba3c03ffdd3
ffef0919cfff06bb
bfa306aebfa7f533
fe1f0c7f3f000b77
fc7f07f6fe7f0217
000ffa6fb87f01a8
c387fae30187fbd3
fff30463efc3fab4
3ff80ef33ff8fdf5
000009f431f804fd
e803fa2900000aa4
f8010a1bfc0100ef
f07e04c9f878fe76
811f0bec003e0666
ffff0cf4c38ff95a
1ff9f829fffffdba
1ff80b4c1ff809cd
3e00fe191e00f5bb
ff03f4a5fe030099
7f000cd8ff810d6d
ff9fff4e7f1c038b
fffff43fffff032b
3fbf053abfff0078
dfff084f9f7ff8ec
9fff090f9f7fff32
0000022200c00adf
400003e30000ffc8
7c00046b3c00094f
fc3f00b8fc01f583
f9ffff07fc7ff6e2
83c3087f81cffa1d
0000fd3603c00d2e
7ff8f4c500000715
004cf33b77fcf88e
0003fe3b0006f69e
f80107cbe0010237
fffff92ff83ffe16
9fdf02d4ffbff44c
9fe3f47f9fcff51b
1ff0fc131ff1f88f
1f80035e1ff0f6ff
7c00073a3e000675
ff83fbc9fe03fb25
ff80f377ff81fa07
ff80f8be7f80f4cd
7f900be2ff80fcdf
7f9e07523f98f875
ffff0abcbffff67e
3ffffaeebfff060e
07e009f207e00a12
8020026a076001f3
e000f39300000b4f
f011100bf800f9da
f3ff0d1ff83ffda7
07e70833e7ff095c
0400fba607e00c5e
fff8f3b50800fa86
007c0acffefcf89e
800701b70006f33a
ff07f8fee003f75b
ffff0c5eff9f011d
3feffaafffff023f
0fe0f8d31fe7fa53
0fe007d40fe0f703
0000f5990ec001a9
6000f43d2000f99f
fc01f94af001072f
78c002bffcc10e42
238009fa31c00b16
6f00fbb3278001b4
7f80f8667f80f725
3f80051f3fc008be
3f10fe343f000673
3fff03be3ffe041e
3fbf0b8f3fff022b
c003fbff8000f3c3
f003fa18f0030306
f3ff07bcf013089e
07fcf5afc7ff10f8
0e0cf93607fcfa86
fe7bf64e3c0604f5
003c098ff87909f4
c00f013d000efd32
fe07f7def007f5eb
ffc3fe2eff87f35a
3fe00bc37fe105d6
07e0093f07e008d2
00600b3607e0f5b3
0000f8af0000fb89
f00007284000fdb8
f801f7baf003037c
f840ffccfc41f4bd
0040060831c00229
000000730000071f
ff80fccf4c000014
7e0009fe3f80f6a6
7c0007337c00f4cf
03d8013b03d80592
001cf1530018004a
f80701d6800ffbff
f807073ef80ff8c8
f3ff096afbff0b6f
03f804d583f9f3ff
0000f86603d8f866
f833fae608060365
f83cf97bf839026f
f9cf0704f81ff625
8003fe4dfbc7fb05
79c0fc8e88010b64
03f00cb37be00596
03f008ff03f0fc5a
03f0f68c03f0f46f
881cf913003807e9
f80f09eaf80ffb3d
f803053ff807036c
f83f027ff803f6aa
83ff0b5bfbff043e
800004ff03e005a8
f800f58e8800ff5d
7800033f000000db
f800fb377000f6cc
00f8000000f80000
0000000000780000
c003000000000000
e1030000c0030000
e7fb0000e3030000
1ff80000cff90000
0700000007880000
ff030000ff030000
fc030000fe030000
f8030000fc030000
fffb0000fff30000
0f8800000ff80000
ff0300001e000000
fff30000ff830000
1ff80000fffb0000
1c0800001ef80000
f003000038000000
f0fb0000f0030000
00000000c0790000
e703000000020000
fff90000fffb0000
1f8000001ff80000
ca4bc15f10cec44a
d1b8883b79f402b4
007e04f3807f0031
003e02dd007c0081
80070061800f0ace
c1cf0081c00f0041
84f30041c3ffeb13
20f8001180f90081
0080f6e100880091
ef03051a438203be
ff010091ff010081
ff070c02ff030041
fff90021fff30021
0000f0281cf00031
618012ef00000001
fff10041e7c30011
00f000211ef00bbc
0000000100000641
e207001160040011
f8ff0031ec370031
00040001d07d0001
c783000181070011
fff10001efc30001
1f8000013ff80001
b1d3e21367ea617f
67f4b97790ffe550
ffff0208ff7f04eb
003f0b4a947f03f3
803f08be803f016d
c0fffba3c03ffdd3
01000b99c1fff0b5
4778fa8e0370faae
0f40069f0f48fecf
1e00037e1f00f516
fe00ff515c0003ea
ffc70f91ff83ff41
bf71ff51fff30a12
1f0002e73f60071c
df800f331f00f8aa
5fe0065ddfc10769
0060f4db07600833
000003b100000a4c
d80f04d1d88ef342
f97ff1f7f03ff573
01fe0cb7e1fff5df
87c30b5a83cf00bf
1fe005f88fc1fc5f
300001e53cc0f893
54e7d49af4ce06f5
a3e1c97b3ff6917c
fffff43fffff032b
3fbf053abfff0078
dfff084f9f7ff8ec
9fff090f9f7fff32
01b00a929ffffd83
c7ff0b7d03fe0abd
bffffd9f8ffffa5e
bf81f236bfe7062f
fe00f686bf0001ce
7e00fe41fe00029a
7eb00fa27e80fe61
fdbefdb17eb8f25b
ffeffed1fffffc91
27b00a4fa7e3f8c7
7fbc05cd2fb8047f
ff7ffdb1ffbe0794
b8070243ff5f0c8b
fffff9dd000101f5
1fff05adfffff433
0fe3f8c70fff0a3d
1c00f9b90ec0088e
7020f87838200585
c6733172bb28e38c
7b17e8deeb8d1fd4
7f900be2ff80fcdf
7f9e07523f98f875
ffff0abcbffff67e
3ffffaeebfff060e
3bfffc23bffffa1c
01d00dd403fefc53
0000ffff00c00a89
6000f21f0000fff5
7c01f4966000f608
ff01f5e8fd010c04
fc40fbecfe40015a
100007eb3840fa5c
4180fe990000007c
47d8000043d000e7
0e9c0da30fd80000
7c0709be380e0987
ff0707037f2706d4
ffff01b3ff97095b
3ffef7fdffff0c5f
07e007981ffe0a3b
0c00f8e20600ffab
f83ef4767800013a
b5ff3f37d0598f07
9eceaec933a806df
6f00fbb3278001b4
7f80f8667f80f725
3f80051f3fc008be
3f10fe343f000673
7ffcfe9e7ff8fe6f
01e0012f03fef39b
0040094900600c54
8000ff250000fe7f
c0000243c000f13f
e380f953e000f558
fe21f428e601f998
f821f450fc21fdda
d3f80b42fbf10c72
06e0005787f8fd5f
0000f6d80040ff25
6000f31a0000fb0c
f80c08eee0100797
ffc30991ff860544
3ff005ee7ff1f80d
00e0f9d803f0fe1f
2000fa6f00000333
ffbff96ff81fece5
1b5802f9ebb623be
eafb9db7c32d9460
000000730000071f
ff80fccf4c000014
7e0009fe3f80f6a6
7c0007337c00f4cf
fffc0be2ffb00957
07fcf8647ffcfd6e
007e0bc403fef13b
802ff4c3807f02b7
c003f41d8007f52c
c3c30579f003f53f
04000c4bc2000cab
fc3ff3a8fc1ffa28
f7ff064ffffff80e
06700a4407fff4ab
0000ff170020f7ed
f00305dfc000003b
c00100aef0030dc3
fc40f93cf0000687
01f0003f79e0f5f9
0058fc9203f0f5f6
000001470000fd34
f81f0d2bf807f5da
170482aeb84ef7a0
c40cb4e2061568a7
800004ff03e005a8
f800f58e8800ff5d
7800033f000000db
f800fb377000f6cc
fbf807e7f81002d4
03fcfc2773fc0c22
01fef0fb03fe00e2
803f01d70bfffb21
f83ffb65881ff6e7
f3eff668fbfffd35
0000f23682010d05
f80708b6f801f014
f3fdf4c5fbfffa38
0038f4dc03f8f647
f81e00ae003c0ccf
f80ffa48f81f0954
fa0706cff80703f4
f821002ef0030cc3
f3f8048afbf00c3e
03fcff9f03fc0a5b
8807097b000e051d
f803130df8070251
fa857dfbef3df193
3be99b346d7d529f
