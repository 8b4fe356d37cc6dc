bbcda131504cbe70
18503343df288726
3e00002c3f88fbfc
f87bf2613c0203af
0078ea44f0791360
00f008cc0008f587
0070f0b800fa1233
0000ee39000a004a
c1f9124bc07bf972
03800bd501f81250
ce030ef6070008d0
fffbfbc2ff83e74d
1c00f2b3fff90dd4
f803f6e838021513
d7f9fae0fffbf049
070018df07f8f7bd
fefb0d6d1e0205ec
300802effcf9eb93
e38316470000101a
ff0bf27ee781f836
ff030c62fc01fd0d
ff011237ff7bfca4
2fc75e53fb1e6684
473b9097623de9e5
9116aef61c51de78
7c589f004048a190
20800560c272b480
2000f7bb2000fb73
f87ff201f83bf370
807f164ff07f0937
807f14b7807ffc0b
003e1111003c039e
e1fff918c03ff2ed
83fffb95e3ff0e90
06800da107fee98f
fc01f35c0c000cfd
70000bb9fcf10df3
600615c22000074f
fffff874ff870310
07f8ecf8fffde887
0e00065f0680f006
f8790cacfc03136e
00840a62700c00d7
c781ebdbc3830a34
7f00f74d4f0001ef
ffff0f72ff830db9
9cc27ee7ffbff058
a9a9552b1cc98ebb
c2976a090ad73bca
a5bc584b0bd64976
27b18c6ecb91c123
0000e9260000f48a
e01f06084000031c
fdff0a49f83fe92c
81fff466fbff0086
003f026282fffe5a
c01f14b6801f0ac5
e3ff066bf1fff3db
07fcf9ff07fff537
0c00170706001813
f80010e47c0016a2
40000e74f0001218
fe8702d7c006183d
7bf910c8fdfb0240
000006ed03e805c6
6000126a00000358
f87f04ebf839eceb
83efee62f1fff724
060014880381edc2
ffc2ecd26e00f799
3f80eb7fffc1f556
e54eef2d0280a17f
3c18cfb90ce7a337
f772916a7e1da3f3
cde2b2125f67adef
803ffcf496ac3929
c0070199800ff93f
ff1f0000c007ef13
ffff0815ffff0e6d
1fff121a3ffff577
180ffe3e1c3f176f
fbffee24d01f0ce1
07fcf99df7ff0fba
0600016707f8ffcf
fc03f8780c00eaec
f82f14b4f83bfa86
f4070a8bf88ff3a0
f971fc8cf8030616
03f810e273f8eae4
0000fb550000efc6
fc1f1225c0010c06
fffff3ddfffff24b
07c1f57f87fff710
0c00f7f90400f68e
ffc01814ff80f209
b3cf57091f801038
fae6b4013f43890b
1c809c68f695ccc7
a04d58d8fba8f852
271a4a5513507db5
81bff60e807f1033
c787fd32830ffc08
ffd3f52dff87e7b2
3ffcebc4ffff03eb
3c3ce96d3ffef051
ff1fe93d3d0ef7a1
fffffee5ffffebb8
07f8141007f8ecc6
1c00033a0400edd6
fc1f0972fc030217
ff4ff575ff5ff2aa
180309ec9c07fc62
fffde878f9b1039d
077c17a55ffcf115
9c0710c00c0e11fb
fffff510fd070808
0ffdece0ffff0cb1
0e00f9580fecffba
fcc1f3d31c00eaec
3000f9abf8e11856
4a8b64ba97b1a4bf
669aaf2e55ff5b6b
b6d88c9ed1113ecb
14598fa35a5bf86c
bfff027da95fbed2
97cf02bd9fff18f2
9fc3ed6807c70517
3fc0ec083fc10bf4
3d0011793e00eb61
7f8e06d37b00e95a
ffff0724ff87121f
1ff8eaeefff9093b
000014e807f80419
f803f5320000fa35
fba7157af803ff48
6c030570ffaf10db
ffffec27fd07fd3c
1ffc105effffef36
1f0efc210fbc1906
ff83f225ff07f601
fff9e75ffff3101a
0ff8020c1ff81718
3800186b0c001724
f821f835f803f21f
f29911724b39b69d
5c9fc26053a34d70
af0842f2eb0b8dd0
b294ca746b4dc573
8fccae93ed62e901
ffffeee43fff0d08
1fc0ebe53fef0e03
0fc008cb07c0f66a
3800f1270c00eceb
f980eea67800f809
ffc303e1f7c0ea9b
1ff0eaea3ff00d9b
006806fc03f8fd8b
0000125200000efd
f003f5b9e0030424
f701ebc5fb43f238
7f860a5f0c00f4a8
fff1fa2fffe70f09
0f80087f0ff8048f
7e0209dd0e000c14
ffe3000bff83f149
07f0f6f57ff0f5ed
000014940000fe64
f003fc2d60000db0
60e6214fa2ae319c
94774c2d6898eddb
5311425fcbd880f6
743cc2f294a4a68c
9d812b4afaca3f58
3fc0e8eaaf712336
3fe8fd2f7ff8f493
03e0f71513e00431
000015610000f7a8
f800f2af78001294
e7c0f847fbc7e9f0
0ce0115e07c0ee96
0078f3f800f0ff0e
000cebbd0038faf0
e807ef7dc006f03b
ffe70727fd871024
9f00e9acff01f66b
ffe3fae9ffc2eda8
03c007f03fe0eb2d
0e00fe6607800400
fe00f0de7e001796
78f0fe12ffe0eeb8
000005960070016e
e006e8b20000188c
5cbddc9b14b0dc08
c2f6f77dfb7b7b93
2a4930e845e5d1f1
053bd7e8195aa57e
359cbb574adb9e24
036759ae8191bb5d
7c6006a03c00fd03
33f8f17979f004da
00000e7401e0f107
e8060c5f0000fe4b
f9ef0a76f80702ee
01e0126ec3e30d49
0078100b0070f9bf
003c15d7007c1560
c00f0d57801ef1bf
ffc7edceff070c6d
3f81f44fffdfe98b
7ec0f3301f00ef4d
3bf01503fff1089c
0780041a03e00097
7c00056b0600f2bd
f8710388fc011006
00380d30f07802ad
c00e006a001cf85b
19563fec0f842985
dbc97b930cf66349
1aafcc135a351a43
25d19a072a391913
8d0e75e78e029426
2bd499de5b8aa1f5
200017bab7c2733a
f1f8e96bf8001483
07fcff0de7fc02ab
00060e04060c14f4
f877fde6f807eed2
80f9ed88f0ffeb86
03b804730130fa29
cfff09d347bee864
bb9ffe7d9fff1228
ae87f45f828715bb
f9e3042cfcc3e93c
0200f7122180f741
fff0ea106600135d
07fc0c227ff8ed83
0400183e07c0f925
f801084d0800141c
f03dfb3df8310de4
c1bfe74ce03ef81b
692830e68b0a01f5
e17705d52bc66f6b
4335e8684754e268
8bc1ca3e42ccc888
6449699a245ae9b4
4163f19d46078ccc
2e9d2affeccb8194
e003063100001108
e7ff0130e3ff0919
0e1eeb4907fcf098
f80714d61c06e7b0
f07fe92cf83707e5
01fcf203e1fd02aa
87de11cc03feeb93
08fff55f0c5f108b
0007e96f30cf178d
400111540003fb3d
40c0ff777060f5b9
000011830000083a
e7fc0dd7e3f00ebf
06e817e307fcf5aa
0000ebd50000f97f
f81f165ff80303d4
f3ffeb99f87f0775
e99c038592efe509
910d883e7dd304dc
3ebbc790b0eb8634
fc7b3eb4e8591ce4
1961e4b0189a6176
55144bc475f8ea53
6a37c2a10d393fa2
80070e6cf0821783
e3ff01fac1cffdef
07f8ec1587fbf6c6
3c0411e00e08160a
f817ef80f8071390
f1fffc11f87fec5c
03ff101683fff82c
0000e78d0060184d
f0fcf06200700a99
0000ecbe002401a2
e07f00c2c0210e51
804e0edfebff0145
83f10e170000030b
07f8eb84c7f8f6ad
00000c880078089c
f80714ba000602ab
fffff365fc1f138b
3e95b33115051db9
da280a9836f53614
7e8a5dce11f753d7
3a974d812b9c6170
44076ef503dac5e6
bf9fff4e6bc94dda
34cf95e4265706ac
215afca756543ec1
f9ffeec5801ff6b2
03f9fcfad3ff0615
0000faa103c0eb19
f807fd6b2800f634
fb7ffd45f81f0ea8
83ffe91cf3fff7d6
0030ea0e03fefa23
c83eebb90000171d
d07ff43af8ffedb0
801f1827000eea2d
fffffa7be7bfe866
1ffffdfcffff135e
87f9fcb9bfff038d
0038f04402f8f5c9
c0060a69000c02a1
ff0711ede0071591
9df92d851078e389
9761e20a857af924
c0c259ccb6b0409b
1f32f6427ce4f41a
eadb0650f20acb0a
4192e19067e23dd9
f7704255299c64b3
6c4362eb4e3a37f6
bf3fe7199d54be74
ffff06bafffff97d
0040f15603f8ec81
0000f4be0000f74e
f807fe90f807fa6b
f1ff156df8ff02a9
03fc150d03fff4f4
060e052a033c1780
feff0fbfee3f0e0d
108fec1efcfff577
c3d70ad4838ffb26
2f9c0032cfff013d
3ffff02d3ffe042f
007808391ef90b4b
000ef5f8003c067b
c007ee79c007122a
7b4d41f4ffd6a348
0680bbdeaaef47fe
251c8a9a83d4f164
85eed0092ea2c1ed
70aef1fbbd6ed4c8
0d81172ac6b9a32d
c4cd20f806e6669b
f8df7115bd95e46b
fe1ff53fb80e53e5
fffff3ec3f0704bf
17fcf116ffffe8d3
0000129a007c0f12
f007ece58006fb22
ffffed6ef807f9b4
0ffc0553f7fd135b
039ceb9803f8fce4
8e07f3fc0706153d
fc7f08fcfc3f15f9
03eff97e79ff14b0
0780091003c30e42
7ff002a807800a3b
3078fe787ef804d6
003ce78d003c0268
c00ff58ae03f114a
a609932ef62d3aa4
c85f7c938fb84ff4
afcd160369511f33
1101ca50d488a014
e518eee53f5b9324
64f34749d6b8d70e
fe42110d3690801e
185afdb460dfb760
510fa65835837bd5
3e0011a28355ac51
fff8f98f7ff0eb4e
003cf35c16fc0fe5
c00700ed000ef5fe
e3070df4e007ef33
ffffed1effff01c0
1ffc0cf73ffe14cf
0780ff4f17fce9bc
fc00fa090e001585
ffffefaffc39f10f
07f514a0ffff0b52
0400e97c07c0fc9d
783017910c000fce
401ce7c05038ea16
e03f0f6ee03ff635
78fb3a5d5a77f880
de2590bc7660a1fb
682647b4b5c4f547
2455634bf9b5bf6a
4275321ac0c1d603
e724816bf6eaeb1f
58e7f683f6ed1f91
c6ad3b4d6338390c
b0d7cded4c75ea38
ff0e53f8983723c8
ffe00ab53c0013f6
3e780bb3fff814b5
380e0d22083c172f
f1070d97f00ff951
c7dbf223c3c7f376
3ff8feca0ff10973
1ffcf8243ffc1820
0000f86e0400f0b9
ff01f8c67800fa1f
fffff9e0ffff01e1
0fe8ea481ffc098c
3820047f0c00131b
f01c05dcf8101713
e01ffd38f01ff785
8ecdbd35a00378d0
81450631c80816fe
f7f2df92eee4e7d7
a42187f937c97b4c
74f2be8bc8a3bb3d
1bf982cf5513dabb
3e59134aa81f8b90
e20a65de25ed69f7
781ae4aaac792e19
037d2d542e728dfa
1c001633ce325503
fff1e9d6ffc01257
3c1c12931e18fa82
f81ffc54fc1f12dd
c3e71795f1eff651
07c0fe8103c10982
3ff0f6a60fe0ecda
0100f5483bf8fa72
a50003610000ecef
fff3f4aeff831045
1ff8ef00fff90d89
1c000ce01f58147a
f81fe8fc38021042
f01fed91f81ff562
c44daef7442c24ec
2635fe0e873549e2
2ee67c850bb2d52e
c902653cf254e0fe
56dd15841e026feb
b5c194d2c7f62209
96e90265e8422c34
abf7cab44e56291e
085fd9fc8ab87d45
f232b7c050069d16
8e246a24908f26f5
fbe309de20000bf3
0600176affd1133c
fc0fec7f3c04ecef
f9fff6dbfc7ffed3
00e01750b1ff124b
0000ebf70000f799
41f8ffad40f00ce3
0306e9840188113b
ffc3f6a8ef87ea74
3ff01321ffe1e813
0000e9a900f0fe4a
e00218ca2000efcb
fc1ff7d2fc0fec4f
d1a1a43c9e55dd66
bb9d445f694a2c47
8059442e7a5d18f8
67a2062e9c7fd080
20a9d917f65dbdd1
8212c7ef6e4eec53
7962f6f01bf3c28f
9c4dc9ad6628ff5f
90ff720c17246d6f
43fddbe8ddd0b5ba
d163c8e46ea7130b
0000085394c6d15a
e3c1fdd9e1e3ea9d
0c00126f02000a7d
fd17f15cfc03f139
ffffec6dffff148e
0020e841007c129e
80f0fd2000200be2
01dc0753c1fc122c
0442eaed0384f9b0
3060087feec3ec8d
000010ab0060f605
4000ff160000e9b0
fc07ed91c006f0fe
638384310ca89eb0
bee00d891d623594
b798d1a5db9af431
e819228278c10264
d6c1861eb9c27de9
68f4ae45e48dc6d5
b816ae65b5072121
be5dec0b1228cc4c
ada85ee4d78718e8
1d88bc5d44bc91d5
19fe573e6470954a
9ba8ffb310767f38
e1f3fd9180070f6a
0000002ee1e9147b
fc01e95f0000ebbf
fffff7efff03f109
3f7effedffff058c
987ff7311c3ef34b
81ff1247d0ff030a
00c6f9d801ffeeb6
006017a100000ab1
00381274e070f961
c3fe0107803c0163
8c07fb93c60f12e0
c6c6845e1bf2c2a4
cd459283850dfd38
363a00bead00c988
622d841155760549
e7e3d8ce926368e5
cb15f0e1f52c0360
854ca37f04156b0c
4f40220315049386
1d036db7a81d3295
9edc412b5e33d32f
0bce863dac16b5dc
ce7674a38fb6b390
8017e812e466b48a
c5ffef43e3ff0428
000002640004099f
ff83f5eaca03eb46
fff8fb27ffd1fbd2
3e1eefc83f3cff51
fdff073efe7fe913
01ff12659bffe9dc
0000ef5f027e1358
c03de87a003ae80c
c3ff061bc1ff172d
860f017d87ffed76
c7dd782b24e549db
2cdf469e0b8dbd61
bef0b58c10615c57
93ab74f1c3b93470
8e4af33d8db6bc27
f189f003556b4534
d57b4a1a7fa9f24d
22821e1a1baf12ce
332941089775b204
37147cadbf5de369
22ba7c57eba12513
c099bf07987d603f
a8b06bd762d0b5ad
faff06ba80bff65a
03ee170ae5ff0177
8783fbb40106f0d4
ff81f14fff83f6a0
7f00eec17f801270
fe3e0d147e00eaa8
fffff993ffff1602
07feff3a33ff17b4
8c3ffd6a063ef12a
fffff4bbf9ff04af
07ffee8c87ffefa9
003cdcd43cc2d529
b32a4f600c6b2987
2e8fb9890c6858fe
5656d1397237c67e
8677d027600465a8
dcb927b6eeb4519d
b81a21e639835a56
46f0d51a6be7bf91
5caca85ec236e70b
4c4464347c0ae2be
c2a591d94649d7d4
68efa12a031899d3
0ff91049ce607e8b
81df07ee416ce072
00f9f887c27f17de
01c6ffc903fcf4f0
8681f421078718a7
780015a17c81e882
7c000a5a7000132c
ff11f6627e000d60
7ffc1896ffffe7bf
061ceda507fefd7c
ffff10621c0f18b6
07ffed30ffffef4b
d78da4709617e6f9
a78252baa880bafd
60da800f71307d9a
c40e10f18215cb77
9da98150dc3185de
d7d78bea52e80013
7c44aee620d063c9
e415ec1eb9a59e7c
887797908f28ab95
d3399296997efb18
9292ebe1b02f9fae
21cc96e503daf02a
846e0ec7452ba4c9
9034a8dd7609dc3b
e03b094580e7018b
81fef8dd00f91204
00c20bcc01ecfbb0
00000a560000f4be
7000e91e600018a3
fc00f9fdc800eb15
fff9fea3fe81e94a
07f8f6a5fffcf0b0
2500fc4a0000e7d3
fffb0076fff7f953
3b47dde8bebdbe5b
39ceb5f6c0a617b9
de6103d60530a2ad
912071e3199b1161
e63d080260fa8ac2
1163660b22501eb1
ad1d32635506e9e8
cb450a28a0065ff2
410584818cab2cf6
edd5bda653374a83
029800ea2084b134
4d30fdb396757ff1
bc4e1a482fe28e98
fa7c6e4428d43567
807f0dee6e68debe
007c1658c01f15bf
00fcf21000ff1415
0000064700e802e4
c20ff5dc00000320
e803054cec07e9d7
fe01fdb7f003fa5b
7ff8f02efff118fb
0000f94900c8f6d9
efe3f88d010018ca
7a574859db1a0d84
eb18d85949bf01e9
fefcea38261733d7
f2f7c5b3e0ba35c6
5ca9c0d9aab6577b
d38e67b97be43ea2
528ecf660422758c
d868675b26033408
dea85196443f076e
7326ae453df528fd
95d4b1777e922a57
99850ff587896f30
46fc2dd0ea869867
4a6e9946245fb193
6199141b9a90b49f
803f05be807f1145
e17f09ce803feb75
01fe004ec3fffd3a
0007eb6b017e1715
c8070892840f0cfa
f003063df007fd37
fef11602fe03f2ec
00f81438fcf8003c
01c2f856008cfeec
60e6dc183bc7e54f
57d4503747a29c98
8f077e7813137e32
4e8f7b372573256a
748ed7494b498d3f
25264cee34cd66f7
c3b8a6de766f8735
2988419f9b2b1634
620c4505d59ee423
c32572bffb249f75
7032c290899ef5b5
1a0c2dc083895eb6
fd2f0bfba9f4c61d
a438de72fe112b57
0185a55bcd0141f7
807f0eb149001f4d
833f16cc001ff1da
ffffe8e7e7ff0d40
1fff04d39fff1080
0c07ed40067fec28
f10ff70f900100e8
c703e9a6e307122f
fe79e8dcee7100f0
11fe07ab38fc0a03
f0b0d36f3bf97c1d
3c52b425bd115db4
63e97d2e882641b0
18e31449f7e1dad4
295712a1aa70fb22
51c4a470378061f9
9a33fa29e27877e7
45f203c81edbba1c
cb17d0a3b3679c3b
5e7d10028845839b
3f21d15f6351c625
7fd56d03f04ac327
c94ad1086922faee
b9c5c3775752a777
caa30113e3148988
b4d7fb76f304eb3e
019f0371bdff0bba
cfffe7cf979ff81e
3ffc05ef9fff04b9
003c0a8b3ffeff21
600710330002019e
e3870aa9f1cff2c2
df11fc388703f6b8
fffdf545ff39ee67
ab807f4dfba4e293
eeb7d972f688c5c3
8425597e1dee1566
082e6dc7b517b08c
443c7f3d46cdd8f4
b8591e4fe0e056a0
f1fe93bafca976eb
65c33663610becdd
2e62c88ed3e62293
b5f54cc86f770768
8108f57c14c729d8
715cca97a3cdd5b9
2cedfeed975f574f
88a5090df8830df3
de733869a83242bc
558dd34b38ee2db3
3cbf166ed6facfe7
73ef09af39df0ade
00c014a703c11002
0078f1de00f00171
0008ffa70000e8e0
fbff09cae01fe953
0780f66fc7effe3f
7f00f4e10f000262
3e1e0796329a22f2
8622856a8d75b053
576b469f7b9c6585
989aba1515d0e319
4241a903e7d3623d
745a17c8ad51c5e6
5430035d079a9ce5
8adffed9d904b9d6
774fd8e51e758c8a
a382e62fab222fb3
a8a49fcde4644aed
b9161f8c607be890
4749647a842109d7
ba1e1c030c5b28fa
b43d22cbc5affcc1
1961ba2874c9785d
fb758c31b8ece0f1
f8fffef23c0816f2
0060025c71e2f38b
007016840020ee50
001c121d4078fd6b
f1ff1787800ee831
83eb1635fffff36d
03800f220180f89e
bac21067a01ea495
d7ed4a2093eb52ac
234b40322469ab16
3cd38b241e5dced5
4c4d910ffae2574c
f9def104a726695f
3687b0e56fdf04cc
3a837d3365b2a6c3
c54006cf19fb71a2
90335ee702f472da
addd2ce40dc89bac
9407bf91fa12460a
88469104b6cbd9ea
1ad7e3b7b2f7cb63
9a07c1815fbe2c08
ca738caa64c0b0fb
8259bfda2d45ab5b
3c001882126caae0
f1ffe77ffbfffe5b
013c0870007ce7d6
c73ff3a6037ee7b0
df0f075f8f1f190b
feff0ad7fff7fbc1
00c0eed310f8fbbd
7b4a9a820df6edf4
6838c6f4865aeefd
3001758363db6e20
ef25a9ef5ed42e0e
93fab365862ede71
6eb0ae36c1e3b2a4
61e6c4d39500f8aa
3104fc821c7f9ff3
106a548c445bb426
7d77dfa5c228c385
419549307baacda5
b61de80cea87c99b
1969a9652548c7ae
ee19dd4f77220abd
e3c21186ec53ca2a
7e36c4662a5f0228
654f28161fe71642
fce3fb5b0bcdf503
fbfff1623c0015f5
07ffeae9f7fffb11
8ffff97a07feee3a
8f8f173f87ff15bc
fff7f464bf870aab
387c0efafe7bebb5
8cf02372381f5e75
0b1db001331ed1a2
dc565c0c4df93eee
0750cc3375f178fd
eb533309bbbf5081
d5ba624bd1680354
6f0ddf7b35007ed0
5ed2a9dfad7a57b9
67f8f9e92b8f7d97
a6b4c9233133985c
1e419977e7d5a63d
e9bf9799e9363d52
01fea19d12eae596
dfb0aca5438e6cad
367aa61033bce1d3
633d4ef5bde14051
fed15e1b1e3325ae
c7c91c73f2b75717
0000eba5c80f5d13
f7fd0e74fffff906
0ffefbd60ffe05b3
03c0f0ee1ffffdef
0f00ec6e0780fd82
7c18ecd03e00e9cc
94899e02d420a91a
b17eee7607c865bf
06ef104ed9f7c041
a3d3522d51dba52a
d2a4a1e62165e5dc
0a20c18fa9028541
4a06969d6328d468
369555d858aa6cb5
bd10977f5eaf9ae3
f65fff389d327901
4e6d0a0b141d1664
3de5723fb4353ad0
a07e9768ad8325d9
a347f4320f5ccf48
df09475896323d82
d4a849ed04886e72
a36b435c5ea917fc
98d111486bd3a29e
37f520a074b174b4
fffbec1b80001544
07f81303f7f9fb59
3ff8e82b07e018cd
00c0ee9103e0faa4
0000041d0000eb44
6dc8cd43391e2f3f
3292e78b083c4d9f
dbe1de31acadc666
b607175bd17b9b53
6698e52e94fccb6e
4f40e152879892a4
6582683df3ff91a3
a469969a4b09b38c
2cade706fb437377
c1e1bace57bc2cc0
aec9178617e6a9d5
2ba1ac723c4f9219
3a408711422440dc
46bf697bdfdf9419
8a8ba2fbe8c0acc8
3fe48e2f5881c5c0
3e1be1f3be2c654a
f924a6aa8c45fb7b
798a7758cd12de10
9c0713ff1cc0abf9
fff1eee6fffb0749
0770033503801358
03fcef366ff8ef76
0000187d0060ebd9
c364ba8bc0439021
f1d137dc841594aa
bf4989ad4e5aa6a2
b08ff9ec227ca1ca
343c95fdf49025f4
71fa459afa9bc23c
f67895b2c7d59517
61302be0b5c4f72d
5a8847b2c3e00bd2
39966149160cb392
e4a11af5976b6312
c93ea6c6f83a4aff
f275ff6af27aa4e8
0da68ca1aa569a0b
c0c1d5e1a3d6099d
1b878a4a435eeb2c
4c1a30459aec59e4
1edec549a4f7fa4a
83db5b4e67c241e4
5a000d4bc1ce35fc
fff30590be070919
17c00b90fff9efe3
1ff810dc07b0fe1a
187c0643fffc1080
24987ed964b5dd3d
530e6985c3620cd9
2f23e890b5b3da46
5ffbb646eb5c27cd
edb401baf5a7ff64
749da65383eef220
a374f0dc192131ce
e57699a492d5d94e
fc5a99109bc5928d
b075d6b74c4eeb1c
f9b3596c693c6699
4f5d4f59292fc40a
3824419fe4c6e100
f32d5ac7d7c638a5
0e97311e5937e699
e64ebee41dfbcbe9
126cacc9d6ae1da6
ed0328d088ffd95b
4e8aebb3fd1bf4e8
e69e3d0ddbed8666
3e00f1935b2da9c4
fff915c9fff3f706
1fd012963ffcfc1c
3efc0ae61ff807c3
ed45ee621b8d6ca5
fd343722928ed6db
958e5dd6da296306
2b73783867a7fe97
aae3b24198385bc9
5b1986bd3e87667f
334f40b3197d1d47
d7025c29a7e78db7
921d0ce6b4e010d8
61b1fb984c2654aa
d8ef50db99cde158
a1018c75886f1397
0cc59098d0626a3e
40745fc1bbedecec
cc5b4f18aa4c6651
a309cbd5f9b56263
ff1b2b7c9b2ed100
7c711d2b82b5a5a7
7334d0a8191e9c83
eeb70ea31df0631d
69f5feab62e504ed
ff80ead13f00036c
3fe8fea1fff90457
180015cc1e40034b
30a000ae1d0b1b90
7fb1dd409d2bbc1b
ef42c09ab9c20241
ccf3335f984b7c0e
35555552487eb445
5ddae6a04b2ccb86
2a853da1b4397b6d
ec4038a1b46cd6ed
fb19381bbf3885ff
ad268a3b682d8c10
ac1a3d326e06d0a8
f2df5d30efcd2bf6
646c42b0cdd348c7
c5b6aba2de8b6bbe
29da7c9b5ee311d3
826b5c3052e73114
7c76eaeda46afb2a
df2fbf1d956d6a38
30fecc2a415527b4
35d1179d87e9331c
d88f7e0f216cf705
0000018fb6c502e4
ffe1fae3e780015d
3800e82b3ee0fc46
f543fb8100ac2178
3735bfcd2bb5ec2f
7e580285fcd11170
e81479e2a7b8ff2e
442393bb0e13b0df
ff65d094bd173828
de28f75882267c86
7e0609e6e79e5cb5
cb01b58d66c1ae4f
a812f8267afbc9ed
2d8e0bf0af3ec986
a9acc7a3ac91520d
857f2e5600cf04b6
9e4676c03d98f3cb
79a6011028e09950
98273b92bed1c243
1f3acbcf81b76016
ae71e7718e4d40e6
79e626755d1c5cb9
bec2a7d7a2146dbb
c6763f2da97e9137
da5667d3ac7ffbe1
c1c000d580c0e8a5
0000161882400733
47739adad0e9489b
cd2eaa51fad95ff0
8f46aa1c67a1bcd9
fd4788a4910fff0a
2d088ca2b8a85906
f29dac56d79eb987
b2d8865aa84b2b80
2b73273ebce5114f
9367dc339f21c8da
92137c09cc902126
1b49945d714fc084
4df5df18e6c51219
c91aa44934511df6
fee4e090d36f3745
545f3fa159ed8043
88b90191744be73d
d71ca2c76fc8ceac
19c503b209941d44
f329f3bad85f31d8
15acb8a911f69519
27c96e40cd162304
a4308d225ba440ca
80ef0e7ecdf56651
00210e1f80e309c0
d9f3809e70e30af4
c99ebd71c7d56bd9
a8f499b7a8d8f5dd
cc8774d6e0680ec2
e8220990e6fbd603
64fafee55b2638db
90cc97cca77b7147
8a9079d6dc24e487
853b859c6ae8d083
8708d5a65a480a78
a1645f9d600468d0
af0c289f1e44a937
0c7f9da44a8fb8df
c972575b34209978
57855d53847457c8
44c4a6230d327557
c39be2eb72a86851
ec266b66bf663d11
4536c2fc1020179a
837b16d7e13fa814
f6a58712d19c1d9c
668b0024b20cab09
de1acea927dddcfb
80fff76980fffeca
0ea5236c860c58b8
1aa4cc7b01d46fa2
db60fcb9c4f5ec96
1f2b37e01879b99e
1ce5037961e2360b
5da1709025c108d4
03074795d08dda97
2aee746b7f304d56
4abf68925c0b7f45
f8aa135c3a38e0d3
9335aec20a4627e1
909631c2c897b8e4
e035407634b8d8c5
131ddac605aa0420
e026251cd62c29de
7258b8882af5bde3
fe367b797ae2f795
0f094ec82cc20ec4
11a71ad5d32c9589
d006eb53e6b069b1
7c482076f319e9cf
f0bc31ff823e6176
7175bf3dc16c1543
be7f0b266a4eae01
1c0a355b9437ac5f
e7db111d47c4b5ac
25c35a3cad3c8868
632f155efb050a82
c1b975b3a46a8df4
e9a8d65b85b59a8a
71cacacc22e74405
10c336c7f47cfda4
b71f88256fc140e2
3910c13973c5c573
e0530bdcc878c30f
9f7f4e9507ebfd2b
a7fd6e41a26dd84e
1ee5c43fd2763497
ec7e11acd431a9d9
bdb94ee020a4c35c
9f3fadbef81f207b
789e5eea82f6688f
b78a0c005df8f3bc
f541969ddb573c39
3d218c8b2043be62
1406008ecebd4bcc
fc62d042e074f3a1
7e92ba6bca38b313
217b5928209a1b09
d9bb926d38b3b94a
be02b4c5435e9c6a
d8e57e206e670947
1710afaee94b337c
762c2520fbab4187
bf40166782cbec09
a4c57528ff2828e2
79acb5019a14f9b0
33e438275835bbc7
a61aa570104da095
fa3df2bb258638a2
a4aef38001632d96
a12ff7f9dd1bf984
fb0e57063f73375e
ea24260e344bc5be
261b10fc72bb02e1
405dc7be2995cab9
557aa3e5087b4044
9699ec6099989ff6
d99a6761f7b8b173
a9552c9cb857aa36
e2a9f3e4d6e3e04e
f02e68c9aa9d82a1
8ca3dfae32bc9d6a
f1913c1bd93ddac2
4b6705fd5d68f435
02d2b0112013ad3d
630fad4744054a5a
e1ef39388f14f4c7
16d143ae1369ab62
a3c2b417ee8addba
136e560237c9590a
ec9255703017ba4f
439f37d786a58030
f78ec0b118aba9dc
5bc9d36f88161fa6
dbc1e8c561126d10
37dbe8b8ecd18965
127cb9da78754353
a3b6e7c26dc43637
3c7de9df73bd5615
454fc224e939cbd1
7015a31f57f5162c
d180b439102af908
a2967c62c1f057ea
c11c0a4980b7ae63
eb40c4290bcc216f
f38456b4b63235a4
22149ccf8de50f8c
b3c384383a7431b9
f4ea5fd9dc2eb5a3
f731cbdccff4f624
b292a6c560315644
db527565c1e3a89c
e4edd35ec636fe51
1fad8d49fd265d78
61842121a9e9b953
10ae4a0c8220edc5
2b1fe569a6a2a5cc
9c2e948c6954f157
0a0768ca3e127157
6844208fda485a64
3b3d43ca719d3e28
1ff20308b3f95e9e
9820d42271e40b58
d48cc9b57247a5a2
08d72293bff6fe40
1874bc1521618c5a
d7b71d43cd4f6bec
e81442ff9e7544f0
90fe241b6efad486
ca7ac951f6713bce
0a1c24d6946ce84b
fbfbfe573df0fccd
0f8a000031f0faef
fe0b000000000000
fffb0000f0010000
00f80000f3f90000
0002000000000000
fffb0000f8030000
137a0000e9010000
0000000004880000
00000000130a0000
d87100002c020000
0000000010880000
fffb000000020000
0000000020080000
c201000001020000
2988000004f00000
ff8b000000000000
3e8a0000ec010000
3afa000010000000
0080000000800000
01a6c622f11821bf
02979f7e0d2573a9
26d780cd4c920a92
d48af1a0a3c5588b
82f2e81525180a11
fbfffe5720000421
0b8a000064f0ee8e
0c0a000000000000
fffb0000f8050000
007c0000fffd0000
01060000000c0000
e74b0000e2070000
33300000c9810000
5ffe000006480000
9205000001000000
f9ff000044020000
0444000032480000
0000000000000000
4044000040080000
00000000ffff0000
42c8000001700000
0000000000000000
60000000d0010000
0140000020000000
0000000003400000
439c38e50938d68a
52390d69003cdd69
2089bedb40f15640
6d8c8b9410ecea45
241943bf79c40dae
e3fffe470000f7cb
09ea0000e47402d2
000a000000040000
fffb0000fb050000
1c7c0000fffd0000
81870000000e0000
c4010000c3f70000
77da00008bf50000
0954000000000000
0000000073ca0000
ffff000000000000
10240000feff0000
2011000000020000
8324000081080000
0c01000006420000
9068000000000000
0000000040440000
c600000000000000
fdba00004c000000
97be000010a00000
acbdba5a81d970c1
c41bbd5df3a344cf
c13b139ebf67d195
d9d58c8147462499
7c370c7283134a8d
c2fffe4781d70ce4
0afe0000843008b2
00020000f4050000
e7f30000ffc70000
083c00008e390000
f1ff0000783e0000
00000000c3ff0000
f84000000ce10000
0000000000000000
41820000e0e40000
fcfb000000000000
00000000f97d0000
4a060000050c0000
0891000014830000
0004000010280000
e5ff000020520000
0086000000000000
8001000040830000
ffdf0000ff7f0000
f29256d5f0086012
17864cb5f06cbc3f
59b185f82a2cbc03
0bb9216b943b397f
bec4af687ea1dd57
5ad45a9754a8ea96
c3ff0df381ff0c64
0a7e000001110882
08060000f40f0000
c0a10000f0c70000
2218000000100000
ffff0000fffe0000
00000000bfff0000
fa2900000ff20000
0a52000000000000
00000000d4790000
0000000000000000
7e000000cf810000
980000005ffe0000
0240000031400000
0000000000000000
4012000050240000
034c0000dfff0000
0000000086460000
daa3094721560d07
eea27b5d71a41a1a
bf50c96259759244
4e2270b01d1e7d8f
ebd173be58d15636
48c44b0ac61e4e91
62ff98e5ec518079
03fff375bfff01de
0a7f00000180f2ff
89f70000c4090000
80510000f27b0000
0200000001000000
ffff0000ff9f0000
000400007fff0000
ffff000010020000
0d260000768c0000
15e90000fbff0000
000200002a840000
fcbc0000fed90000
b3bf000000000000
af3f000020000000
bfef000056000000
96080000ff970000
18a20000bffd0000
d97258f96c840600
0c371ff8d5483dfd
b3327dfe21862a2a
8a5197c34633d03f
5ddc5a86c07c9907
d04a9086a4f9058a
a306b0e1e940d8b8
122dadff741bf834
3bff0c993fff0999
0e3e000017e4f33b
f9ff000000000000
077d0000f3bf0000
bf8700008fcf0000
9ff1000085810000
280400007ff80000
c889000030020000
0092000000000000
edff000000000000
00000000404e0000
0000000000400000
4700000000000000
1c980000ced00000
7eff000000000000
2201000061830000
63c00ada29578931
d867cae4554925ab
5eea433639adf55d
6b17a2642a3babde
b3bc82ef9cc57618
e8795983638fafa1
dde4386758084f80
380ffea2facf8254
7e67d04e6b386838
7bfc124a3df8ed3b
0e1a000016e4f086
fbff000000000000
071c0000f7ff0000
ffe700000fef0000
1a11000004000000
7c0c000074080000
9043000070020000
0000000000000000
00000000fe7b0000
0000000090280000
c389000001320000
dfea0000dff40000
3042000080000000
0000000000000000
afed54e23c9f1b75
8218360caef29a20
32c5dd38539a448c
3b02f4f5ad5c3a75
4e7d901660244361
d40bcccf577cfca4
077a51327c215d22
a70753deb454196b
c15938f63095e2b3
736f9ffc8d712df9
fbfcec6c3ce0fda4
0e0800003270eb94
ffff000028040000
07c00000ffff0000
3fe8000007f00000
3e12000000000000
f80c0000f0000000
212b0000f0020000
feef0000c2950000
9032000088050000
801c000070bd0000
e3df0000819f0000
00020000a7ff0000
0200000001010000
1000152fd5540bac
aad9c41fdd5cbff7
3366743d0bd601c3
ba44f83442632e2c
3b9f6e29899a2734
1a53171f0667691b
e750dfd8bbe8a403
09d1555beac30b48
b7edd6fc4595c89a
f0177b6e1c978aaf
a70818646d571193
fbfff10e2000116b
020800006010faaa
ffff0000ec050000
07c00000fff90000
0e08000004f00000
780e000000000000
60030000f0010000
4d9a0000e6150000
141600009a4d0000
3015000000000000
02050000e75e0000
0961000004c20000
0000000000000000
c8fbf53c13737cd6
e0a82ed18c85cad7
ac28bed6535c6539
47e1738833cbd53f
17bb80e18bab9ec9
0a1597eb90422cb2
2dcde147b6e67c5d
0c79e79c6a54de4b
ea3f8c9992fbf242
2565b2c8a4ab0eb0
e3f5fbeab7c0b60b
d4c51ea3a7826bff
fbfff10e00000c89
00000000e1d5ff0d
fff3000082050000
17e80000fbf90000
0e08000000300000
f80a000068040000
c7ff0000f0050000
88c20000eeff0000
0000000030210000
ffb6000001000000
9ca50000deab0000
b3f1000039e20000
89e3f6ae5e5146b1
51806727228d5c00
302463672b2113bd
8932c29d4b95755a
b184989b4d42032e
fd142ca7c6809a94
43b24f2940d8a2b0
6734707afb7c2335
66cd9b87c1efed76
f527004dfa6b2d2a
b985d7c8b269179f
dd71b9a9006bfa1e
461de33bf42e9027
fffff15e80170b0d
01860000c3fd063c
fff3000002010000
37f80000fbf90000
080a000000100000
fddf0000f0050000
83470000f1cf0000
0000000080010000
0000000078100000
ffd70000dfcf0000
1000000008410000
0d848eeb167b5bd4
4776f91a6754f700
24a48e48de2797d5
d9ff8f34deb8ad7a
4bbec8f2ee5ccf66
6cba1756d2f74940
d71bc723ad299db4
8a61f3a0781faf0e
3cca45d888304b6d
b5c830c928b1ef7c
f2461febc6561b32
4e0786687b23f62e
4cc9e421e8a8ed51
f3cabf1d46497968
ffff042d8337f873
05ce0000dffd0000
0401000002060000
7ff80000fffd0000
0002000000140000
f7ff0000f0050000
10a30000ffff0000
0030000000010000
a1840000ecde0000
8441000002420000
91684b017cf62f61
728a3d40e3efc1ce
b0a0b1ba41745f0e
11ff6367048d459b
5046bfb0143fefe9
6814703f84d40f68
d0cd9335b568bc05
22a487a6c3cc8a7c
96cdbf6be5d5d4b6
3a00684e2e4deb1d
f5207f8e2a5b5f73
6f72c490d6a51573
2428b1f50b978be3
3b7534e6838474c4
bda3fcc2e3949a4c
fffb043dbff7ecfa
1fec0000bffd0000
000000001f060000
fef80000fff90000
080e000000040000
e3030000f1070000
2d580000cfff0000
0400000012000000
52c50000c90b0000
60ba3cbc90e0c01a
cd4286065741fc73
29b9ffcd1498612c
2affd8df4cfea3a9
50848ca0f9105d6d
d6e4c5377b8f6a03
bcaba4005afd7c6e
98f62fe3bb89df0b
a612c01eafac9526
303b258d0d6b5231
0ee4cdec1df0084e
47f1b6809479b4de
052abffdb48026ba
e0e6b470ca6d2e92
3e73e1d31d0b9464
220623bcda7dbe7c
3ff0fc383fc7036f
3df800003ff80000
300000003fce0000
fa7900003ff30000
200e0000000c0000
c0030000f9cf0000
ccfc000086b90000
2002000038ee0000
582347ad696b6c70
5406811f06cf405b
38e524d916398ab4
c7f15abe563069b4
9195a2629a940ced
89cc03de9858c391
927d2337ee4f0af2
b8007d2ea3dd98c1
f1349c626f7a1c12
11c63efe9959ce5b
97632f158f6328a2
66c449a10b105bbb
e28034b8bb0d0535
633bda6135eb359a
abd8d0318711b475
b2d00973bc58dc3e
086da9700c4795c8
19c011f23fc00dc3
041000003b000000
700400006fc80000
e819000004720000
e87f000000040000
83f70000fbff0000
8c40000000000000
a7ef0bc1c0115427
23d3bc42d5c0c0d2
7b2f5b7b8d5063cd
f79defbcdc7771e1
df2c785755cfa8ab
e530e95899fa6e63
6dfa981cc79e0634
c5ceba6899e1a9ac
f98199974fd9bfb1
efc296f39b82aacf
9986a9da4c66065a
2c7536bc0463decd
b558f98e0c606ca4
4465941589d9bc21
7c5be6f5c145b54b
41499bba0ae86f03
8014f93a310b3e95
69293e1bca870d52
39e011e23c400ef7
0000000033000000
f0040000cdea0000
e81d000010320000
c5370000f0040000
d7ff0000fbff0000
8707e66079d9fc54
05615ee16f2ce568
cbfdd58f5f7618f6
e937604db0bfc7a1
3a145343d018c2eb
7964d5a822168277
2d918de0d1bfe49b
aaddf59d7481d16d
98e4583d36001976
17b1bec7a6d0f892
83c6ae8f49b0ea06
0afbca8af409ba22
30e81d6febe76e1a
f9a319177cf2182b
15037fdc8fc3c7f0
d3f7808b5a2acd9c
bde364fa3a0b9cac
38b205294990d56e
a1d919b79d2c8bc4
f9f412921c001054
00000000fbfe0000
f81d00008cfa0000
e9bf000030020000
cdf70000f2070000
addaf73e91b41ef3
322b1aaa06633246
9cc0a1e956a0e676
9285f65cb30ccfb0
a2db13792c64724c
501ff766a3558937
a2201bd57bb67c89
d342dffa30f1cd8d
448d3bd1963f4fea
f752ba77709f3c89
cb8d672517506520
9d057d1af7219a37
57557eeb4a6ee663
2251d0309425c838
c072e18f7e8f5be2
58c06580a41a47e2
4f124ae7334ef4c0
91317d5b8f7c41fc
c163cbff28c77a8d
48be32a6d2c59dd7
fcff0b2b200008c4
00040000ffff0000
f81f000004020000
ffff000070060000
67617bd486e64465
d59cde9cb0dfd251
6a28a136c655e067
1bfaed72fc7a3ce6
df1977dae92c70fd
c0ef985eb53bb8f9
6fbc4513f90958a5
bf13c9f581d2351d
e1ea6f19c0223a34
b7c92e1901e92ab7
cb6bd0fa33f63537
317c790a9a2f9aa2
c26952574bcd13a6
52582c40f78870ad
16ecdb01f5ec4ef7
f9bd3a6a4f7d583d
dbd3b0e1be2e8631
20df390880d0bedd
f8faa497a58e68c5
2b02b91c43b08f4e
7f827c5c3d9b20d0
fc77f03100000624
00040000ffff0000
fb9f000000020000
13318216bfcd9e6c
fc18f56bd373c2fa
082cd3940ae5d2bd
8621c3f838d7263d
e96e8365bf85e5c3
1ff67f0a5170523b
2059c75db65bf2fd
a637cfb5e7db2bd1
c11a64e3a8e734cc
5efc9e350e6e948c
94b705aa95599a31
866f7b83f4ed6a06
4143d573aef8d38d
c1acc55749b858e6
73b0611bd7c269d1
d4ebccbf92fafb7b
44177f0830d766bf
d3cdb3cb96b8229a
25aa978de8b63fca
575f132b08977bfd
515c9707a154dbc4
42c3d3c188ce8624
c033015f80070b5b
ea0d0000fdfb0000
f6c6eb93c1c60f22
295c8ac2f1efe6c8
3b711e99cae23fca
7776ede47badf529
57e3456125ea52d7
8b9f592b20d625fc
6537939c70908443
f1438dac9ac4a287
a62a4e851c7542a7
03aad784e32c02b6
1dc88990d1a1ab18
40d816e98195e9f9
fbdc43a08ee51fbc
5ff2adb697ff0b04
4109dae262bc3af5
f3d966d492f2bbe3
85e0af3943138fe5
c78e4900a91c0443
2285315cdbde99a4
f13878d55f5a0b21
caf38965f75a31df
5257a722959c4e67
e64e22c8e0302d4a
c013014f80070b5b
c76e3831d4c9c8f4
43ba3acccbf90e43
9bae8fb38f59c6d4
bb4777275c9c0902
79e6d813bce319e1
74b94db6b6d89d8d
6e32767f6535cf15
889d9afee55d2e79
74c53ab8840810d3
58c68d51138725c5
44c71476bd8ddeb6
cd3dd527bdadc582
db33fa6d8d414ebc
18542d74b7429a76
8c2994ecfbafdb22
73e99e47a2945f5d
0a131fef858222f1
b45c8bed55d5afb8
073ba079fc7d3d95
83db4caa5e29897b
ff3cd1fa4ceb4041
03a7972fba20b239
fa8bc1398c7b7558
40f96f5aa6ff19c2
b36d20c83d360969
dd1858ae2e1de0c6
7f334339a104fbb2
bddde1038585f462
a6f3c5c1ff073282
5b1d1ed01aa7cffe
c590f354976f695a
6715a73db29d2aa9
b6e7f2f7814350a2
a45d09933123135f
96f9d6a773ce0389
a80ac79269c7037a
89ba57f9a62185d6
42e61116f540f497
da00e08ba540e42a
0a2857500f1fce14
662f7a9104b60607
fe7599a6734a05be
33e809692c92dacd
3c479dbdd98082ec
e164d31ce49135bc
02c900dc7f943aa7
76df2102c097ab31
9ee6ac436245caf5
9b6b47514ddf41da
d7566143c5f6efb5
adf7d7c48079ba94
fea4e944773dff3b
06a23a1294d2c1cb
ba8afa3da6bdf849
f7dfd42154419b6e
8271387e94e2426c
d4119ca9cad24b46
3cefdc4114ec15ae
20a9524f7487c23b
c0e03c09b2990728
612f20cc9cec386a
56a3c966cfe2ff0b
73f926a3eb5f7179
2c7ec4756eb11e4d
6e1788fb6cd9a331
8b0297ca46f466f1
407523a697b7db5d
648b2618da5f2a20
5c19c88aaf5a32d2
b0db9364f389cd72
0a1c6c9a57ae4edf
a9424fa39982ab0c
2e9a90f1981e10ab
4f4e30e612c25eb0
c3ea6b3921227bf9
c9b1e09fb3c7e2e3
3cc09ae44f5c77a6
0308db94f28c49c1
eef543694349db57
3f83896f4728c15d
fb7358468783c9d3
f3544b93c32cfb6d
e1df54e36b4f1163
098b48ff625d18ad
c748fba556c5bc6e
e0f7e23d3bb6342d
81f68c0f23ccf724
be6f84b5bdbea0fe
f7591c8c9d13b977
895508508a55d8dc
2c42377fce855883
61cc7bd9e5005b7c
c053a43464226689
afbca73e4cf6d343
49e31ffc05da4614
85984d27325a08a1
e76af8811bc16070
cc1153ce653934d0
2b772b11d4e24693
d8bdaa176b2034cd
5566eb83bbf6f7af
82f655a48ea20950
68e0af46bcca5fa5
88384d8212e46e53
83cabf0e8c6473f4
1cd56ebb5c7aa5cf
32576a2c65623574
0bc67d076c8b0654
70b9e4925b5f962e
4ba2d861bef1c480
266c2796cfcaa9e2
603a6233b4470f40
dea3f36840c827ce
dbe80aee18c5396a
ddcfa95f1f52d1d5
b5de398f67a4aee1
952bc5700e7811b8
3b10f8eb394a338c
42286d624de766a7
89088cd9c9d4c6d5
0906b6539acfe0ab
bfc344ae69ef0ef0
0e0ec77fae11155e
673dc19172418d3b
b02b3ae1cf80577a
a46a8e29aa8a16f0
34ad05280aa7cf1f
1a1a8165efc436d5
0b22b01e7f49cd97
f1c9478934146101
8d782ae26d897f25
a2b9c99a462cff3f
a377859ac57f5f9d
66cb27442ac786df
8d3af30fe3afa70b
6e17eb6b3bbf5195
0b3f2e210001bd86
8364eb0eb789caf2
59ba3f1b68ee849c
aed1a5f31110f4e5
11ec091f558084eb
9cc86ee2efb863be
2ac445c615d95433
ed9a2cf2f6131fda
fc49f5ef1f6ce72e
6aa99d7fe1bc9b07
d0e2164021243bd3
5b6355254dcd74bd
af7f94f526d8dce8
af465648d6edf40e
6443f62ceb4498e8
a2f994604a88d6a7
14a098b1c70ad96f
2ee2da8976ecdc97
9c88675a1a5c0119
140d7b32bbf3dcdb
49721ac1a5decf64
7585237c549c5de9
52364c041be05fac
7d8008e9a2990cb1
62b59df0f600987c
b09fdfa2ebd5e8c8
3b2270b49f4b1e05
bc3b2eeb4e4de323
9a4014119430c9f8
2f6ca43da7ccfe56
c49158227560a1c1
7c77f02e92c8abda
1e511bcd96124b80
a6bed04e5527ae86
f590f140315cb654
b575949b847b8aba
8956d12f6c01a0f7
0f0142c56a06593f
04732abac5f071c2
9988bda194011cef
e25bdb3dc0dd3de0
6c6643ee7e2e5c3e
b0e85ba44319686c
cfb3bfba265bdc8b
a64735290c099c27
d025f43067833a5d
c84692fedb037d6a
385fbd58fc3a791d
fa5ac2c387cd98ab
ad929b501d0e8a27
dd41898d6e25ec7d
951a5c9208d8b769
b310ad4e083921f1
9dfc515f7e1585a2
1987824663f47af2
f1d7698e23a4c82e
f4ce9201b5c05d00
756e216ff53af90f
1707814e5dd61ce5
b23f409c83d69bcb
6c552985c851aa84
19ffc0770106c4e7
66555934b3cc058c
d86a7367636d1c8f
3d3e0f497fee6519
3817bf943fc7fab3
a20c818e1fd57060
f5cf2ccd04aa8f1e
ef68d54d9a6b7248
49187bb792a9465f
c6fddd19ca4cd592
8689c4180baf25aa
14a4bb02b96dc043
6c5de9d07dc509c1
0a2c4d23bff496ef
9d372d1f3b783177
f4e5130f2bd31280
d995385124fba20d
b540e51a23725113
314c889ec49f7a3c
9cd1fc228b4a22f9
1240dfedd43c003c
0ee6d690010076a6
a9ce6014babc3acb
5d452d6e51c449fe
7b2a63714de0f4c0
201d23acb038c640
1e7abe8b5e2ecd0a
1f0da75c1fae4d24
95652a6aae694c4e
be01fcb4c4f48bd9
afd024d30075bf19
33d163cca63c35c6
42da9e33b681cd66
8fb8b64124ad2536
a3ad75075820bc9e
1b2f8bba88bae661
41535a3eca5ba118
f7c645e4393613a6
b1941fc59835930b
b89431b13c3ec5d9
7a333c6a74f15c8f
5cb6b1a7b2d6c241
10f78ea21ed6b09d
78621d4e5ad7e7f6
d69f6a620c5ed12c
baea5b6f1969f0dd
234ff9ca4c1ea1b7
1d2d64cc941a98a9
b4a104045c4ee623
f05b56cb6341d0d8
7bc9156bd5ccf7f1
ae3e09098431c193
b2f099e163fe299e
5dd9777d75a69489
141b31124d37e0a1
6c69994fa34313db
cb897e3ed363b08e
2d67d72f0fd95de3
d14fdc3a94db609a
74bec925b9564d7b
479704fa92217cf6
6433ed0334dbb2a4
e7f352a0fe6d44ec
288665d7344db9ff
0611ec879e33127a
5a878020d0236d68
66fd279cc7fcb939
1a0ae5d6dab49c85
22301a7af8727b65
fdd0b61e3c531b1a
c583113486b1d239
472fdfa73aaf12a5
24377b1ab6467eaf
27b379fa9a56c330
39114de37cdd3035
edc95d598b325bfe
133c01e079594bf3
35094d45ad125105
af813c7c52abc43d
c905b1cb0d918c14
ca4318baab81ba86
c74163e5dae1ad35
1796bc38292d2ffc
823c7cfedc726984
a6fc7919584f4f52
6e39e0cd4dbfb2b4
980dd29a193669ea
0bc9f26510cd92c2
89e4516282fc1a83
fd279436e8447715
5c62206da414a8e1
3ea3886709b6b433
6cfcf771dd841a7a
e699202acd6f40b3
dc85caea2fc7ea64
021db10cc1f713bf
7dc8c6f34f69e6c9
d6b063e2062bd1d4
bd93fe1c82a7e4f1
466499d7937221cd
b344b5f7aa1c1ec6
246fc28ec47eff7d
8de85540d0b32ea0
2f2ed49f0adf7f8c
84288948b42ccafd
8f07bc4bce03ffaf
e8e5b710b87a956e
e79f5ef0e7391878
11dab74d908ad3f0
d2b406cc2b6c5411
7b9406ceed9413a6
d0767c2eeae798bb
021a38dfb3c0c94f
1b5f9952102c77c9
567466c8eb9150c8
ceb6a4e7d687dc3c
acad36810ee28e1d
5392c7f4afd0fe17
fa97135521ccbdd0
c2baca476a901d55
30c5a7cf32204433
68d16f9fc3186121
fe6c9432a4c75da5
ede5c5aaae28c1e1
44b6529f1648f598
9c9609e8cb1e7f8f
31e8afd79efb3e4d
08080ff81eb0735d
b09496f51990b48f
ed0a02c47a3f4783
9317388259f3011f
2d7e8c625c9b2919
f30c9d2dad3ec07f
58b9256c25894f6f
8ab18137573a6d9d
4a3591b8eb5fb5a4
21bf3a0a6d5b3e1b
8a0260463041586b
6d2afb1638459518
ff0260a1936278f3
607867e890d4d2d4
a5541189d5bcf383
57ad596e85bcd466
f3c9129d1740c8d3
3b31b48582098e6e
2986682001250269
b6e8855e22466568
e1667884fb301544
4c9b84543abae200
b3fd867dbb7f3e62
12d60fb838d05696
1fce87d61dee0065
82e8d0518c998cd8
61373e9e78639f00
964d8072eedc9275
d9f0d4e21375575a
a10ee9b433b179ae
85105d70ff65afcf
f9176a8ec8258d9a
5694e534d4e49147
2e69ebf6c5f58c9a
9ecaf3f92aedfa26
ad8896352893cf3c
12224c273c8940b3
3ec0d7a341871433
e1fa102ca353f84e
5485263705bbc605
cbb7853b247e1849
9504c4f54a8b4939
c11007f119ded000
e3c9f3d7f9541331
a31fb52803fb9457
4c740e779d5baf4b
b51e817efbe97e82
3a241fba086ee815
404211def2d88073
4e9ebe55c6618523
d343db96bdf23dad
c1a3418279d4cc43
b808192b83692264
5fe16e88cc9c1701
91bae28ceec3d8b0
de756e118624352b
ebee80efb7d72a59
5b78bf03ea0891ff
eab3a36ddb2eeae9
b27f2e25fef5f6da
32260e8b9f016fbd
311700efa12b1737
a6449fbdb1c6377b
89b856573db8fff8
1cb5b58b437c6f32
1b2e2d392be5f007
ce48ce7f54cfca9a
c0c67365804bc8bf
68f033d8251cccbf
71f47e7473f21a4b
01b200f990e33e4a
419a30925c1932e7
125f4650bc6d59ea
b77c91052ecc122a
163ae9735fdcadd9
e13b96936f30f4c0
dc83aee98950984f
6e3985883e4459ef
72190d8306c674c0
2a53d3b56072ad07
bfd66696688f14f6
155588ef2dca71d8
4091caec7dc09c70
57eb56e4ec0ee4e2
884415068ce1611b
fe649ed4606c9ccf
129f06a4f76e5473
f57bcb15e0a3b65b
835c1327a1857d50
f4d8a8cf601730f3
94a31a6292a4298b
ee9f13f7ea1fc403
ae54088458ea6e07
4f0b2d62e173b57b
f59fccc79c9f2a65
b2d87b099849021b
9ed3b7e962effb84
9aaccda1a4488174
7a7f5e48a6cc828f
517d01632a8022a7
ac327f0406119928
1b8ea43ee487517e
171893e773fa4da2
04320135befe0469
650912c786fb0e33
f886f6bfc4e19b56
8bc2381bc5848d7c
b4544eb75690389e
2a4f21cb65be324d
ed567ad3475a5a50
30b7a97b5ef8635a
5d2d998792c84be6
f6e7fbaadb638ba0
3f24f06319299abe
d871cb65100cad38
0dba82004551b0b5
a17ddd7786d1a190
c28958379b85db9b
442fa06133623772
eb4b2e7798653a6d
5dbab08a876e60b3
2012308746b4c584
37cd0eca6a9f14bb
0f12e8fc28e22ce3
5bbd3a6eda66dba8
25de13cf56cfc5c4
d444b3e0b4401b8b
c834fce414fc5963
d7e12d90d5a95204
b5ad398a9a70efb8
7ec535f2f0739d41
a311929701de01bd
32b868e3c9b5a812
694199dc3bb930a0
2a3d2446a604b129
bdf1d5a76600a705
da2416f81ba83b7d
f470475efccb4eb3
c16309ad85581bed
6de2323fef5cf59a
0b0457dc25f6f06b
f8220fc8e79898df
a6a98c3bcca8ed88
e466fec677064f6e
2908a036a70654fb
f003e1d4cec2dd35
a273f7f986a22874
5a671cb3e7819208
5f541693bb329820
90c3a28a9c5e22c2
bfa5ffe3a3b39734
ac44b0f1187407bc
5fdb27469865c202
d6c07eea1df7cf51
3bc54adeae33bc10
b1d319483d4ea0f7
1e9b73ac6cb143bc
fdb8034f6c9321f8
4c6af29c747b3aaa
c03925040e0a66c2
63176bddadd67738
0545b04bf3323974
c2959460971f0d13
b5fbec84c58f54f9
e57e87f325298a50
6c8f8d48ad6f6b0a
fc1494ed9f194ea0
cff4762f8d485cc0
0848ca2efbb88f19
f8bcf4d618dc46ae
7a46676c77933b0e
2fee5f7573a61d53
e2463b0d6aa61d4b
b58136aeee136c24
d63a259c1c89cf0e
46bfc69a5c3d524f
42c904f7b4036e20
3acf6199b6c9bfd2
336687846d18977a
b6a40371a3a6206f
1ee1683ccec9d546
17d6748c26fe59f1
c9fe24d777baf78d
4f4234a3f025ccc9
21c4b30a7ea4a274
684bd0d5b54a3beb
78e845c048d22daa
c856588374ccfe17
2dbc9b0b4b64ffa7
8110b19c40b42278
4129d967e6be95a0
9117cfdd702b6753
2f1b12e798fa45b0
228915b7d37e500f
711a5045ba7c6d66
a8485a1e87cae75c
55d86dcfc3b19df1
6f7d41f50e0b7d76
17f2d6bcac7853dd
7908e6d0c0a6d584
f7bfdf8c74a285b0
4acf3aa52321a1d0
b39ec55cd5867234
86d9044118e815ac
97c278643fb498ac
a69c86207307f126
372493dc4d8732a4
c3065284adb0dc76
03b53b38faf5aa8b
12175654dd24c7a2
755a0d7949288a4b
dc7f7dcdd0b933a7
8991cc8929bc9f37
5aef3f2c510e3f6f
9a9ed07a810fd0d1
6dfe744701aa19ad
5b6029a422ee6506
99babaad66dc5f8c
37a6d74cd19c3cf5
a0a7129a06731ef4
d26cb1e628e3aa2b
ba5086ca1e27d99e
2421d98d67b4feb6
082026077633f893
62534e905ccad8ae
2810284f0c52f062
547d4f363ef36f23
5e8f36f974982203
8392c4d8241a751d
68a3b5c6b4d987b3
9a897bc9742a52c1
3933f7b8bd8adb3b
e161c5fde5c8781b
32f4a9d1a187341b
3f129a2c31200b82
e3dac365bdd0d67b
2e854d8a01b4e6de
5e27c648a757ed03
ee42be583e19b3c2
61ac06fca55eace5
d93f68f17a456c0a
efd5039861df45f0
65bc1b9d0fa5e83a
389e0224a6372451
e80e5f3f146a45dc
4299e4d95a9096f1
da5f1deb65df73b4
fa3b4550b8274d2b
a57ba5e99e994314
70bc0041c39b5c7c
6bf1cbd764e7f248
d9bf848923cb1028
bae9be0b78d3036b
1281a3789c18eff3
8cdd3e844f865ac9
2eab8fc69c6693f3
706fffe2661a9768
6f2b882b51279a14
0ae63b3da6043e7e
467abd120afa3779
578388d31dd743c5
3e31b4004d37a779
37dee5a96d0e4e8f
f6cacc9bc8a18f15
41d5c06751e8b07c
d7165d58d7af339e
360c1ab43e76bb77
2e3b4217d213a339
4374b6d066dd4fe0
beaaf317b5cc199c
30649d9f9ce5de52
4f8e36263ba2ccc5
527b61c0e94cf317
fdef04b4ac876366
a0bec12c387bd579
572173b399e1f198
401307d3a4051fe3
b5366fa384f68760
fb8e1e71e6016aea
5a129e835f00fac7
8498c0fd455222b9
6358548ec40a5850
833b967bf841cc8b
c8b6720f5dc96937
d927c8da00172c5f
046b7949422f4116
90f1dfdac4ee922d
4eb7dc9580bed935
9bf9b88c058dfe92
81e9ac8df9567888
5f5a840eb29097a4
de6e93b543100473
73b0ce4a87f3a9a3
7882327843b50b68
fec9be144c3488b0
a1bec6c4ab467f7d
ae0731179b94eddd
e94d1ba60cd10c2b
600e67e50ce836c3
769946ff26748fb0
