04c508805f6aac58
ff6573c9eb37cc50
68486317a764c552
77ae03e66212157b
21e94f2ac34a1662
00f8f66000f8e800
00f8eb8100f8f49f
000000f10078fc25
e003f368000213db
f9fbeeb8f803106f
07f0f98cf3f9092e
1c70faf60f0a10ec
10f8f358fffb1268
00000df70078fe70
f003fc7500021038
c0f9f759f87b0e06
0008f3f80078f966
c0030f5300000025
e7fbf8bbe1f30da2
0c780b1b07f80aff
0078e9ac1070ff09
000a06490070f1f4
c003015b00000318
cbf9f9cae5fbfbb5
b7e619243e8c522d
06d0e32514563ea1
702fa5a4434138fa
90248991266be73e
bd7ead45893de222
9eff0085bffffca8
007cfce3107e07ce
000ef580007e08a3
c007f6518007035e
ffff0c72ec030704
038017fef7fde930
7f34f2180700f218
fffdfde0ffffeca9
000ef5a33cfe08ad
e0370a208007e8bb
f87ff858fc7ff81c
003eedfb807fe839
c08f1828800fe761
c3fb03bec3f7f325
0238ee4501301800
f87f17fb7c3cfe8b
80fffcb1f07f0ca9
823fe82b8007f78f
f8ff14a9c4ffff5e
86ac8444aa76edf7
85f0be0e6e3ffe9d
929b39532a498f0f
e11a99b6dd3f47cb
bf05124fdf20f5ef
3f7f12d63fffe823
3bfff5613f7fff67
83ff113497ffe7ac
800708bf838ff2c1
fffff01cec07f3f3
03c0040ff3ff13d4
0f00fa510380f298
7e7d0ff47f98efff
380f14cc7c7e109d
e617f5c2310f0b75
fc3f008bfe3f17ff
f83ff2fcfc7feff7
83fffbb281ff08a3
03fbeade87ff0ef1
0218163f0080f4f4
fc3fe734e41c0658
fbfff615fdfff624
06170a2e83fff87f
fcfff4a78c33179d
7ae96c3914a0cc46
749d8a1d774aab46
0da2fcadf91b6de9
499e3ca7254b1ba6
7dde34d844453db1
7f1807cc3f800954
ffffe9ac7fbceef9
1ffffba0ffff03d0
0e070b4f0fcfecb4
fffb01cc1e030a64
03e0ec677bf9f303
0200f4e20180eb77
fc10fc244c000d39
f99ced597c18f8ed
cf0707f7f78f0bc4
fe1ff75bfe13e7bb
ffff13c4ff3f0390
9fff0c2affff0833
0ffdfca80ffffff8
0206e88101ccf996
fc1ffad300001209
ffff0bc7ffff171a
0f8ef0f01fff152b
fc7fee2c0e31ebf0
16b45c2184e40d79
89e689ad7377c288
4d9d40734a535759
101d110f13096a07
6d264ceb655c17a8
7f0015162100142d
fffcf0e67f801045
1ffc08a57ff8f46f
1f84017a1ffc1292
fffb167e3f02f0e7
3ffcf656fffd134b
0000141d01e416d3
e000086600001142
fbffe7e6f000185e
0f83f6baf7cf1225
fc01f7bf1e00fa68
ffff0d07ff9309c8
3ffff9a2ffffea51
3ffc09f31ff8f8a8
3f8eff163ffcea0a
ff0311b60001fa95
fffff1b3fff300a9
0e000e830ffc1773
7c1bef291c00e732
824fc69b86cddb47
4fd72ca70753653a
89a5a7f1db262d9c
2969e4f24fbfbad9
da776bdde578c2bb
e380129500801555
ffe01091e1c0f1cd
0ff011c227f0e84a
0f00f2db07c0f904
7f0110b61f000a23
7ffce879fff9f8b2
0000e9da13fc0793
c0030f7e00000a47
ffffeabcf183f124
0e00187cf7e302db
790011fd0000f3f6
ffc1f13dff81164e
3fd0f3bf7ff00844
3fd80bdc1f10eb84
3fce032e7ffcf89c
3d8300690804ec87
fff1f1d1ffe3e8bf
0e00ecba0ff0f377
f80014be3c00113c
1dfc9fbd7b12f458
e5f9f22c57bc9cc0
04abc7b54cb20da4
bf7d8dab9055a131
05759623eaa18f92
d803ff929c470074
03e0148210c01281
03e0fb7a01e0e714
0780faed03e0f402
bf00e8b82f80161a
fff80f18ffb0ee30
103e02777ffcf0bc
e00fef95000ef724
ffffffdcf3c70ad2
0000f95f06e10d81
f000f3250000feac
e7c1fbc4fbc3eaca
0f80ea2c2fe0ffaf
7f80ef633e00f342
3c88e89efff00d32
71c2fe530800f70d
07f004a5fff1f331
000010dd07c0184a
f802efc30800f9d2
0774c745af36d54b
82f8ce8e698bfdca
07ced3b6c1d0e9d7
f28d6b33d2705a20
18300c69e09de3ec
ffeff1c2bf7f16ca
91f8f7f3b8f10e3d
01f8f21a01f0fc5e
03c0ed9d03c009f2
04000a9c0200f194
fe7806187e00ec12
381c00d37e7cf0dc
f10ff6d8100600e1
cffb129ce7e711d9
0808155e0470ebf3
f047020a3004edf7
03c0021cf1c3ec2c
0000071a0240f456
7800ee060800f3b5
4000fa74f870fbbc
60e20885000409b1
00f0f82be3f30eb3
000016700020f668
f80700b96000f25b
386f703c198dbd73
57e29f6bf9e1bd46
cf095b47b221efc5
9ba17422d3ce9bad
fe3aa7bd3c1d1d80
7fbfebaa3e00ee89
7cfff96dfeff05ed
01fc159710fd0d9d
01e0014b03fcee62
0000146c0000172d
fc001065e00015f0
f80ce845fc30f2e8
e3eff4b5700ef201
8ff90fcac7f7e752
1c0cf92d0c10fcaf
f8e714b8f80f0687
81f1fe7df3fff9e5
0000edf60020e7ff
e060129ec000121a
000005ffe031033c
c0f7f60ac00e0dee
0078e8b9c0fbf9f0
0004eb460018eabf
e007062b800606f5
f0e1ea25e38edd98
9af22bbc1b6d36f8
0e3bd62e1f842867
c977741bb1280a1d
ad3b6ba7a73749cf
ff80f4352100e748
7e7eeaa4ff7cfba9
31fe005b3cfc149c
007c03b103fe095d
000005f7004cfe05
c001f9f18003039e
f00df840e00116eb
c3ffecb0f1dfef32
06f8fa2c87f1f52d
380ceb590400fcc5
fffffc46f80fe970
07fff5f3ffffeec1
00040b9f007c181f
cc37f8388007eb76
f13f0049f83ff865
e47f0f0cfffffd76
007d05db887fff60
800f00b0007ef3c7
c007f0378007fc05
6994ab5bbf58d582
c5b1b106b7a89b99
45d5358d0409827b
1da618eb969c19cd
3607d87be96f34a3
e38013bb0000f2b5
7c181169fe01ff99
fffffb87ffffee85
007c0e5a17fffd4f
006effc5007e1624
80030bea80070c6c
f83f0b61c00311de
f7ff0b92f9fff7fa
0000fc1403f1fda2
6002166000000fcb
fffffd3ef807f058
0ffcedd2ffff0409
07be16d20ffef375
ff1f13b08e1f0ae8
ff9f16bfff1ff1b9
fc3ff1f8feff022c
f07ff77c387ff75b
817f0c70807f081d
83071756810f0e87
19692cb54e7311f4
dc90c2f02fb6ebcb
98bb445065706196
9da9e7d37c97b8e8
3499791027768236
c7c3ec2e83c7fe0c
0c000f2b86000bb9
ffff0d7cffb8117e
003cfb1d7ffff7cf
f07ffdc8083e0fe5
800f0e17c07f0aac
e51ff1e3800ffe65
dfffff7efffff914
0008e76901f8fbbf
e007f90e0000f996
fff31422ff070b44
1ff80cc3dff90858
17ceedea0ffcea38
3c03158a0e06f585
ffc7149bff8705ae
3e100e9fff1b1569
ff3f16cd7e3e0c25
dfff072dffff15a6
8787e74f83ef0786
a1f18ff484813275
c2dd101c24be20c7
4132ccd96ac4e9e9
f945c7b85df252aa
96b5d99d7c566bb3
9fe3ed6f9fef105b
1e0005700e0110df
fff9fcc9ffc30c66
001ceafc3ff80006
fc7feefb3c3ef29a
800f0dd0f87ffe3d
e78707328007e9ae
fff9e99bfffffbf9
011c135e01fc0efe
cf07f67702060d60
fff3ebc4ffe7f8ad
1fe000863ff1fcf8
14c00caf1fe8054d
300002d3080005e6
f100ef7bf8401401
6700ff0623000601
ffbfff2dff1eeb96
bffffc8bffffed77
17ce068e3fffec45
c661de1481dc0472
472f45b92793ff80
434f1dab58fa53bb
f2a7a3891bdcba6f
c3154c44500e1e46
27f817fdbffff53d
3c00fda30f001148
fbf10425fc83f5a5
000414fd7798f84c
fc3f081f7e1e0f86
f8cf047efc7f03f6
82c3f610b3cf004e
00f8ea4f8471f167
03de148701fcf011
8f87f0a9078e1551
ffe105b0ffc317d1
3cc0ee8f3ff011fe
004013a23878fa8e
0000f4c30000fa60
e181f7dac003ea09
07800ff3438016ab
ff8108accf800c65
7ff8f6c9ff91e83c
3fe8f73b7ffcf7cb
6f01ba1bccadd075
0f20774912252732
1ef031d6a0153466
f36509124f8b9c2e
b42da9cf0ab3a31a
07800e6b03f0e7e9
7c00eb700e0018a2
f9f10a25fc00131b
0000066a7008fa58
f81317f74c020c7d
f9ff1597f81ff4af
026312a7f3efea90
087817690031fa1d
03fe059ffbfc168b
078005ee07c6f431
7fc0fbee0f81f753
3c2010367e40028d
7020f6db38380c07
c007fc2fc00e00a8
f1fffe1bc87ff01b
07c0fa4d83ef18a2
0f80fb910780136c
7fc0f4317e00f626
3ff8f84d7ff8152d
d2d677104cd0b243
bfd3fc422f989363
9e3ceb3f81275cef
e40ff2be70955371
7e336e4e715fc70a
03c0fd4983f0ed8c
0800f153000001b3
fbffec1df80212f8
0204f041f3e90e42
f80115ed8002e85b
f9ffff6ef803f35d
023414acfbffeedc
89fdf8870010f104
03ffe738fbff0211
000002d703e0f143
78000ab600001656
7810f8a978000b20
f83ff381f83e107b
f01f18e8fa3ff1bd
fbffeff5f9fffb09
03e0061683ff0a1c
000015ff03c00d3c
7800f2980800e97f
79f0068f78000ef4
ac3275197878c05c
0e7348442c22a757
00f8f6c700f80d87
00f8029000f80851
0000074700781213
e003e71c00020875
f9fb1804f803097d
07f00f7af3f9f5c3
1c7016080f0af200
10f8f9dbfffbf1ed
0000f2320078e94d
f003ff9a000211f7
c0f9077af87b16d0
00080e020078f1b5
c00300f500000e31
e7fbe91ee1f3efaa
0c78fb8907f8f2f7
0078f89b1070eab7
000a13610070f83e
c003e7090000f91a
cbf9e99ae5fb1009
000012b400f80c5b
21718360b8448f05
b174a029964451df
6dccb80ccfc6747c
60be07e808d932bb
9efff86fbfff0e47
007cfbfe107e147b
000ee793007e15c7
c007e794800700f5
ffff017aec031260
0380fc09f7fd1295
7f340940070007b4
fffd0cc1ffff0a4c
000e01ea3cfe15f6
e037f58d800716b4
f87fee53fc7f0bd4
003e0e6e807ff969
c08f01b0800f014b
c3fbea9ec3f7fbaf
02380fa80130018d
f87ffc437c3c040d
80ff1271f07f0254
823f130a8007f546
f8fff069c4fff48b
003cebe8007ce7a9
4796c5cb76c63093
90154dc0edd37567
146c0a1c8c3a215c
455a2975205a95a3
3f7f0d013fff0f56
3bfff0be3f7ff6fa
83ff161c97fff74e
800702d3838f0e5a
ffffff7aec070166
03c0ff07f3ff02ed
0f000b0e03800abc
7e7d11d67f98e86e
380f04b87c7e03ea
e617f0bd310ffbc7
fc3f000dfe3f05e3
f83f0d33fc7fe811
83fff6b881ff16fb
03fbf75687ff16e2
0218ea790080f81c
fc3f0a1de41ce8cf
fbff177dfdff0f59
0617057d83fffb55
fcff10388c33ef80
003eee22507c12f9
4ce09a1540ffadb7
f5751a0c24643e83
e0607bbb20692774
d9bff959e53f57e0
7f1817903f800f9f
ffff0a757fbc0ee5
1ffff4ddfffff445
0e070d440fcf0afd
fffbeb791e030ff9
03e002d37bf9f586
02000aa50180f0b5
fc1003474c00ea5b
f99c11037c181556
cf07eaabf78ffe6e
fe1f0d7dfe13001d
fffff177ff3f1077
9fff158dfffffb92
0ffd15780fffe765
0206fc2701cc141a
fc1ff1dd0000fa77
ffffeeccfffff8b5
0f8e12c91fffe916
fc7fff4d0e310d08
303fe944f87f10b3
da916d158ac19983
b30d4af356e491c9
e7c2042979507182
afe8a6d75f4ae67d
7f000e022100f250
fffcf7f47f80fb7b
1ffcf7dd7ff8ef81
1f840fcf1ffc05db
fffb05a33f02f596
3ffcf782fffd047e
0000f14901e4e9db
e000f09200000541
fbff0707f000edeb
0f831785f7cfed9b
fc010e121e00fa01
fffff642ff930a72
3fff18aeffffe929
3ffc01541ff81168
3f8eff0e3ffcf4d4
ff030e750001012c
ffff1144fff3fb1a
0e000dfb0ffcef61
7c1bea331c000f3d
f83ff4d0f83f01fb
efb189383d4be88a
d23759c6dcbf6c40
de312dc61ee07f88
03662254b1d80611
e380f4d0008007de
ffe0063fe1c0f0d0
0ff0fbd627f0f5ab
0f0001d407c0f1db
7f0113be1f00188a
7ffc039ffff9f654
0000f1c513fcf29e
c003f1b2000007b2
ffff1466f1830e2b
0e00f895f7e3ed03
7900e75e00000271
ffc10eb1ff81f97f
3fd0faed7ff009ab
3fd8f2af1f10eb48
3fce174c7ffc03f1
3d83faa60804f937
fff100ddffe30906
0e000b740ff01786
f800f26b3c000bff
f83f152cf81f0327
c492416f1b65d21c
8e867dc08d7397fc
cafdef3e8d5ce5c4
4dd26554d09de944
d803e79d9c47f37d
03e0ed9910c0f4ac
03e0e94d01e0f1b8
0780fd2103e0f570
bf00fa522f80154a
fff80a58ffb0fcc5
103efbcd7ffcf195
e00ff026000efb78
ffff04dcf3c704be
000000e006e11154
f000f89c000000f1
e7c1e7dafbc307ad
0f800f6a2fe0fb9d
7f800ae63e00ebaf
3c8817e0fff00b82
71c2fcb90800096f
07f0f6d3fff101ba
0000f0a107c0069b
f80210be0800024a
ff3f161ef807f050
270e9082e62f6a75
fa0fb93edb84d0ce
592a4ab562d68694
773fd291f583c5d1
ffefea54bf7f150a
91f8f3b8b8f11504
01f802f701f001e8
03c0055703c0f430
0400e95d0200f969
fe7813ea7e00f729
381cf2dc7e7cf3c8
f10f0dca10060d06
cffbfa01e7e7048f
0808f30b0470f509
f047fd023004f4fc
03c0ee42f1c3ff97
00000d6002400f27
7800ffdf0800f6f2
40000cf4f870e8bd
60e2e93a0004ed81
00f0fe27e3f3f7d9
0000fbcc0020f009
f80708de6000ec64
ffbf0be9fc07ef41
55ff1e3a0d7358a6
987c820f42ad19b9
a90153968355c918
d17cf9e3c4f6d701
7fbfef7c3e0017e3
7cfff05ffeff1843
01fc089d10fdf65b
01e006a503fcf6ec
0000eeba000016a7
fc00181fe0000e8c
f80c06f6fc30fa69
e3ef16fb700efd79
8ff9f347c7f7f3a6
1c0cf04d0c10005d
f8e71019f80f10d6
81f10ce3f3fffeb6
0000edd000200522
e0600db9c000facc
00000e7be0310bc6
c0f7f25ac00eed72
0078ef30c0fb0ac0
0004127600180b77
e007f3718006002b
ff8309f1fc070c5b
ca888e4f13b29aa9
9b75bd09d9f9faf0
6f8d2381d1b5a660
2b03f9e2c7864f7b
ff80f2c32100e9e8
7e7ef7b8ff7cf8e1
31fe12093cfced71
007cfb5c03fefeda
00000977004cf095
c001e9838003f994
f00de8afe00114d8
c3ffef7df1dff457
06f80c5987f1f43d
380ce7df04001151
ffff0d10f80f07aa
07ff1504ffff180e
0004ef9d007cf306
cc37114380070f7e
f13feed1f83ffa83
e47ff594ffffffea
007d075c887fedc9
800f0882007e1243
c007fcbe8007fe6d
ff83f058fc03fa43
03fb71079834e4de
96c40faaf9878ae3
18fe19f2591b4070
ce166b25bb738a76
e3800d210000f41e
7c18e99dfe01112b
fffff445fffff542
007c0b0b17fff78a
006ef397007eefc6
8003e9bf80070557
f83ff032c003f3fa
f7ffe7f1f9ff0016
0000ecd903f1fce1
600204b60000fb79
fffff209f807eaf8
0ffcfc8fffff0517
07beeb560ffeff95
ff1feedd8e1f0081
ff9fee44ff1f1317
fc3ffa98feff183c
f07f0f34387feb3e
817feff9807fedaa
8307e90b810fe751
ff830d7bc703f0ca
dfe612938b7a9547
2d64df8ad8be2312
396954793ca79af9
ccd1ec06e49744a4
c7c300d883c71123
0c0010548600178d
ffffef7dffb8f99e
003c04d67fff0eb2
f07ff786083ef140
800f131cc07f0e76
e51f125c800ff3bf
dfff00e6fffff481
0008103801f8f394
e0070a970000f190
fff30535ff070a9b
1ff8167edff912cf
17cef89d0ffc1728
3c03eb780e0607d0
ffc71770ff8713c6
3e101366ff1b0f1b
ff3f01f57e3eee24
dffff4e6ffff1622
8787044d83efedb4
ff81ef8787830947
5e83d537e8844ed7
681fb1b445d85363
7a78c42d2b0a2b3f
0020ceeadc8aad58
9fe3e8829feff1c8
1e000b090e01113c
fff9f3eaffc3ef5d
001cf2613ff8f314
fc7f079a3c3ef505
800f1711f87f053c
e787fce480070106
fff9fdebffffee46
011c008401fc0557
cf07163d0206100d
fff3ebb7ffe708e8
1fe0115f3ff1f8c6
14c00ef51fe8f7ae
3000f8fe080010bd
f1000ceff8400756
670015e023000620
ffbfe9ceff1ef520
bffffd4cffffeb99
17cef3443fffec18
0f80eca607c00da5
384ef0ec04a9922c
b2d528923a2b6121
8df5d9f083c4e2fe
10231279d7479c14
27f8fefebfff133f
3c00f7360f000fa7
fbf11088fc83f5db
0004f25a779801c0
fc3f0c3a7e1e0fce
f8cfffcefc7ff22b
82c312f3b3cf02fe
00f8fe1b8471f247
03de164f01fcf33b
8f870560078e05d4
ffe10bd5ffc308f9
3cc0f3943ff0f5fd
00400fb438780b2d
0000e84b000015de
e1810193c0030e21
07800cdc4380fe6b
ff81f1e8cf80ff9b
7ff8f60eff91ffd5
3fe8f6407ffcfa67
0080041a1fc007c7
b4e43865a780cdd6
67ce36ac36b71c00
bc917fbe5873daa8
0bb02ba9b213f92c
0680051e1ff0f8fc
7c0012740c00045b
f0f1f2daf800ed6e
000006b06108fc80
fc13ee464402f8f4
fdff0accfc1ff551
00630261ffef085e
0078001d0031092c
03fe0678f1fceed4
0280fce903c6034c
7ec016000f8118ee
3020f69e7c400013
60200c7830380261
c00702a6c00eeb3c
e1fff9dac07f0ac4
03c0f1c583efebe4
0f80f471078002bf
7fc0f1087f0009d4
3ff815f07ff8fe86
0000eb983fe015c0
623b8e12551a2db8
c143e8037ea88327
9247efabe4ddda26
faba23c2b52adf23
0440e7cdbff00a3f
200007c300001212
f1ff0c80f002053f
0004f223c1e9ef6c
f80108648002f11d
ffff0d8fff030a30
1c340236ffff1165
907df29a18100349
03fff8f9f3ff0c7a
0000062e03e0f3e5
400016670000e812
601017fb40000562
e03fec81f03ef317
c01fe8e4e13ffe75
ddff08c8f47f03f3
01e0eb0491fff867
00000e3300c00d4c
600017220000ff68
7ff0fbba7f00f5ce
0fbc0c027ff80268
49c9826e71c73966
8ea60ba63e11ea04
8e35e994056113a2
fd3b85dbaff2f788
1800ec6a3ef80cd2
f003004510001379
f3ffeff3f03ffd83
070f1758c3ff13a4
ff030f43070205f1
fff30f9aff83f6b4
3e1cfac4fffbed30
f9ff048d3c0e18b3
87fffe43fffffa84
002400e703fc17be
c0010d3a0000f896
f01fe8f3f0000ad0
eb3ff54ce01f0b89
dfbf0b35e79fea87
fefffa82ffbfe794
00fc04a0fcffe730
0000090000601728
c000115700000616
e1f0f18ac000f548
079ced7963f8f47f
45eec34fe39fd9fe
6d451b756eb6534b
11d0a69412432ca9
d9192ffa1a621125
3818ed733c38efb6
f00f0388700ee99e
fffffbf0ffffe79b
0f8eff119fff1695
ff83ee8f1f84f139
ff81fadeff83ef02
7c0011417e00044a
fdfffd297e0e0b7e
17fd0a49ffff043f
073c130507fcfb92
de1f14b60e1ef8e7
fe1ff839fc0febbd
ffff0b37fd9ffc89
9f8f1753f7cfff02
7e7b0da01f020fcc
387e16177c7ff7f3
007e03eb007e0105
8007f347802f0237
c0f1016d800309c6
0000e8dec0c00e4a
6478cb724b2f5e59
dbf8d0294a3e03f7
137cd1ba18339e64
6043692f89291d6c
780cf7000000e8e9
f38ffd84f00febe2
fffff41cffff04a6
1ec8f7c91ffdfc1b
38c0f9f51cc00e4e
2000fb5f3000feda
620005af6000139b
fff7120efe00fb50
3ff8fe2efffbedf0
07bc0f1b07fcef40
ff0fe9ed0e8e15ee
ff1ff9b7ff0f15e3
ffefeeb0ffc7eb31
1f80f48137c1ecd8
7c10e7b60400e763
fc3ff581fc38ea8f
f07f0b15f87ff6d0
807f0ba1807f1317
80ff0e0b807f10ac
00200a5480ff0fa2
dbbc588a60204712
3510d69ebace4c47
184287c78a0bef92
2dad615043dec7ea
e00f0ad68000fa69
ffc70e09ff8f0140
0ff1095abfe30f8b
1c00eed73fe013c1
70000b0838001667
40000a3a4000167f
c3001468c000e814
ff41e8d7ff03017c
3ff801f6fff9f97e
00000db503f8106b
6000f4830000f1de
fe03e86e700103af
7febeb4fff010927
0040e7047fe00bb1
0000f9b10000ea58
fc1f0e27f01010e9
ffff049cfe3ff784
97ffea1effff1840
85fffd6b837f06f2
003f0dfd83ffffea
639e68449394ec5a
1ddb6f2f45271be6
e79d292b573c1031
ff1125272905a759
e00fee0e80070d59
c7e3133be7cf07cb
02e0f62c07c1ee59
0800f7de0400f816
f03f00ea7000fa9f
c7fff842e13f0fdf
8f830770cfcff431
ff0118bf9f01181b
7ff8000cfff1098c
000018a71cf80832
c000055400000232
e600fbd4e301f251
fee0f15fec001161
3020110efcf0efdf
e802018b0000feeb
fe03fc82f60312ae
fffff15ffe1f0884
3ffff137ffff184b
3ffff7e91ffff2cf
003f04029fffefe5
219d0f53870d921c
70ca6331166c4346
43edd40024ff3160
534d202f99d60219
c0e7fa01800f0f37
83f1036fc1e31340
0020072f00e007a4
4000053d00000aff
f7bfee29e01e05bb
9fff0e0affffec34
1fc7187a9fefebef
380012b31c011448
fcf813d2fef0171d
003c08b7207cf3ff
c1cfff91000ef809
8603ef42c3c702ac
fe1018ac8c01f74d
5f1cfbcbff38e86f
ff8ff9531f0ee76e
fe0304ffff070e5c
fdc1ed12fe0309d8
37d8044efff90e2d
0ff812f80fdc1209
38bc0a0c3ffef1f5
89132afb4257d13e
89185bb8bc6403c2
727d5fad526d52a1
2400b4cfd5cf73de
87fff55183ff0256
00f918c480f3064b
003cf0d700781416
c00f08c20000065b
e7ff17fce39febb9
0fe3e892efff00a5
3c000d450ee01203
3000fce83800f53f
e030140de0000143
603ef1c36038e880
c3ff0bbfe1fff495
0401140d87ff1568
f883e95a0800179d
ef9f0bbdf1b9ec86
ffc7e829ff87f68d
3e01ef9dff83ea0a
fc01eeaffe01f590
71e00e38ffe112dd
07100fc003c016d4
7f1c0b8a0f181695
d1959df3656b0cc4
61300aa3e60e2e72
27b9999b7d396866
e8083f0e68f6321f
9fffea94bfff0d8c
1c7f04981e7feccd
003e1568007cfd3e
c18f029f801f16ed
c7e3f7e6c3c71877
00400fc102e11294
000007aa0000efe0
f000fa9f600007fe
d019f9f1f0031140
e1fff70ec01d0112
87ffe73deffff1a3
0000eaf200fff523
e003f22d00000498
43c0ed1ce1c1144b
0fc0161807c0fb3a
3e000eae3f000ce6
fe0108947c00e8a0
fbf0161efffbf348
0300f14717e00954
ffa009810700f20b
b8975d456d354f18
910a3c727681d87e
6993fa9f1857051f
321e19886ee6d0cb
3e98f2bc3ffff681
783efa613c3cf475
e43ff657f23f0744
ffff0244fc3ffcc9
03f11011d3ff014c
00200e6700700c36
c00018f70000efe0
fc3ff9dbc81f110d
f11feb96f83ff3e2
ffff0332f71fe867
1fff0f0dffff0706
0000fb660078f666
e0ffe8fb0006e722
83e3005fc1e70dbf
07c00ff807c0f137
080017d70000f908
fe0101a7fc00f0ab
fffd07defffb095a
03c0f0d83ffeed90
8f800c700080f0dc
6234b2383fa12198
1f8635efde26943e
6ad797221b3f2f7f
c2d2ada489f8d471
3c00f3a43e00e790
7918f1917c10eb42
d71fee7bfb1f0f82
ffff07a0ffbff245
03f806a9bfffe9b3
077c1546077c0b58
9f0f0d909fffecd9
fe0ffaac9e0f07d8
ffdff84aff9fef6c
bff7ef19ffdffef5
3e78f033bffbf510
381eec171c3c188d
fbfff6e3f87fef03
07ff17c983ff0f1a
0460e74307e00ef2
0000fa9c0000f256
f803f507f000f547
fff9ff8cff011611
0eec00467ff8fd2c
0000077d00001046
ab0f7505adcccdc5
922a4993813b99cc
ad7f072d26e5d833
b85f93f8046e897f
3c00efff3e001851
fdcff327fc000d49
9001e8e7ffcfeeb1
fffbf997ad8318fd
07fcfc127ffd07c1
0ffe0ca907bcfc0a
bf87f683bfff0f69
ff83f7613f07ea9e
ffcff12fffcfee46
3fc005c63fc11442
3e18ec821ff0e7d2
ff1ef8793e1cf4b3
ffff1119fffffb0e
0fff06dd9ffff998
0c38188006f8ff39
f006e72300000005
e3030429e003e78f
fff1ea93ef811627
3cfcf98efef80a14
002202350020fb19
8ecae40034f40b06
6a7e66f758d7e91c
efe206f33e902fd1
d0a2e8a8151cb5fd
2000008b20000d27
fce7123ffc03f294
0000f4caf8cfe7ee
e3f006c300000a54
07fcf35a67f800e5
03c0f38a05c8f970
0f80f39507c01879
7f80fb902f00eb7c
7fc1e969ff81f0a3
1fc0f7463fc0fc76
2e00f9820700ecf7
ff07fd5a7f00e97f
fffff12efff7f506
1ff8f8c93ffdf9d2
0018181f0078f691
f00fed4e200c1116
c787f5abe107f4da
ffd10e46c7c10660
3c38f6c91e70f899
783f10b9383c024f
de40e9a9bea65d2f
d19bce71ff2af1a4
f05c897aaf22f8bf
2a387c8d3388bbd0
c000edda0000efb2
fc23f97cec030afc
7000fbb0f8eb01d2
eff30a1e00800a92
00f8f210c4f8f3cc
01e0fc7900e006f3
0380144401c0f7b2
6f80ee680780e7ac
7fe0e9f5ffc0e776
38c0fde83fe011f1
000014f10080f7bb
ff001706e7000524
fff01459ffc1fe68
1ef8fb703ff011b9
0008019e00100faa
ffffe9d4f01fed54
9fc7e7c6ffff190f
0f80ecb08fc10671
7e18eb8d3f10f2a5
ffbf1521ff3e00de
be2231ca36e435ce
1ea7cd2a15a58e20
f584ad3ee8781063
ad49c4220ab4747e
80070b5d800fe848
f813ef85c003fbca
f7df0b6bfb7fe818
9eff0ff506dff915
0078f01f1879f48d
01fe08560078e83a
00c0f9b300e0ed1c
0080ea580000fd5e
440012de4200fa4b
7870057f6c60fa5a
0000fd7330c011cd
ce01ec9f0000f7d2
fce00bbafc00013d
3078fa7f78f0f568
000e0e11001c148f
e3ff1883e01ffbfc
03e30536ffff0705
0380189107c0f8ab
7e00017f0700f723
ff9fed79ff0609c1
190af1f28c668b15
31452f7d0fe99ad7
f35152ebe37c0765
8327007d2b212de0
8007fc1d807f0e82
f803154c800303a1
fffffa0cfbff18a7
3e7bfab08ff7f99f
383ef62f3839eb76
c3fff398f1fff260
007e118483ff0a7f
01e00a220060fab1
00000a2e8000eeef
fc7ceb36c8100d2e
83e7169ffbfeeb44
80000aae0203eba7
f80014698800ec12
703811b7f830136f
c00ff914000c0319
c3e3fac1c1870218
03f0ef0087f1fa45
038018f903e0f7e6
4e00050f0000f3a2
ff8103c0fc00ed6c
2d0769d85051c6a6
335c135d072fe28d
00cffecb3ae7872a
068fb2c62560266b
820f02c383ffe7fb
f807020380070211
f3c90b86fbff012d
0810166c0000f2ff
f83f118a781c0fc2
83ffff63fbff1037
03fee90d03ffeddb
83fff1f903fffd77
0001075883fff2ef
f83ffc1d8803ec5a
f3fff782fbfff0e2
0003f08603e7ef34
f803e84c880112a9
f83feb94f83ffd51
f9ff0acbf03ff488
83f7e786f3ef003f
03f8187b01f1e955
03ec0e0003f815dc
0800041d0000fea1
f801f374f8000bdd
5fda92bfa4231ef4
2e14d9b87db51ce9
62f2ecad584e9e3b
389dec41aff7a0a3
a895bb06bc350ba1
735dae152daaeed4
a0e2107db158b8d1
00f8ffdb00f80c8e
00f80ee400f807a8
000016ff0078f755
e00302e60002e8ae
f9fbf10ef803f1c4
07f0f3c8f3f9190a
1c70fe800f0a1696
10f8fbb4fffb054e
00000f24007804c8
f0030e6a0002fc0c
c0f9fc52f87b00b3
0008168f00780d4a
c0030fdf0000159d
e7fbf989e1f3e7af
0c78e97507f8fdc2
007815041070f209
000a13e30070f455
c0030d3d0000f749
cbf907fbe5fbe8dc
d6c0dd8faa3e93fb
4942e00de696b4a7
9f915d14e4ca8662
faf5a2776f4d865a
b28d9e4fa1b6e1fa
9eff1126bffffd6e
007c0aad107e142e
000ef44f007ef326
c007f6b08007eebe
ffffec88ec03f7b2
0380fe9bf7fd033a
7f34f1520700f34d
fffd09acffffe943
000eecc73cfef4b0
e037068a80070791
f87fec9dfc7f04e3
003ef5af807ff6a1
c08feecf800ff3e7
c3fb1743c3f7fbb6
0238f26d0130ee52
f87ff20e7c3cfae5
80ffeeebf07ffb94
823f07b380070de7
f8ff076fc4fffc0f
5e69dc0db0695980
ee60530a0d0fa171
f9c79ae0d7793885
312cb472e56e20e7
36e786838ea79c75
3f7f01773ffffc8f
3bff14e03f7f034b
83ff100b97fffa58
800709f6838f02ae
ffff182aec07f5c9
03c01381f3fff4ec
0f00fd7503801845
7e7dfb857f980e7d
380febde7c7ef55c
e617fffd310fff13
fc3ff142fe3ff73c
f83ff9d8fc7f1581
83ff115981ff00a0
03fbf4f587ff053b
021803860080ea21
fc3f02afe41cf217
fbffec17fdff1144
0617f4f383fffb56
fcff14f88c33ec4e
8c424d79a0cab270
63061e9b3274b42c
3e2c363a4023a0d2
67fdee19dea9baf3
82feb403fa013202
7f18fd683f80eb0d
fffffb307fbced86
1fff0ceaffff0aa0
0e07ebc50fcfebb3
fffbeb891e03f359
03e008e67bf9e77e
0200fd840180ea6d
fc1003fe4c0016bc
f99cfe3a7c18ee22
cf07f907f78fe7df
fe1f1213fe130649
ffff134bff3ff196
9ffff537ffff055a
0ffd12950fffe7aa
0206ef5301ccecea
fc1ff3a10000fc4e
ffff079afffffb6c
0f8e14881fff0acc
fc7f0da80e311394
e3b29f5f2415e3c4
52ee810d092a5c78
d933dc50d6cd98ed
3ad5d47fceb8aefc
25e7f09ad48a4aa8
7f00114f21000a1a
fffc12547f80ead6
1ffcebd37ff80386
1f840b091ffceaba
fffbed6d3f02ec89
3ffcfc39fffd1715
0000f91c01e406fb
e00016f600000cc1
fbfffebbf00002d4
0f831720f7cfee5d
fc0101b21e00eb9d
ffffff64ff93002b
3ffffaf3ffff0e8a
3ffc12591ff80211
3f8ef0eb3ffc0957
ff03fc8f0001138a
ffff1167fff3f2de
0e00f4590ffc18ac
7c1b17af1c00ff60
5ac7d1b0ccb9c73e
e22079764f9820c3
558ba6cab3c7d1d0
b7090dec4117eee8
325b534c307b68ad
e3800fd6008010ff
ffe002cee1c00c7e
0ff0e99727f00e7c
0f00173707c0f5c0
7f01f80d1f001671
7ffc16aefff9f437
000005ea13fce74c
c003e7090000020c
fffffaddf183ef97
0e00faf0f7e310eb
7900006a00000ad8
ffc1f119ff81f633
3fd0021b7ff0ee5b
3fd8071a1f10f941
3fce0cc87ffce782
3d8311f508040e15
fff1f33effe3fd35
0e000f8a0ff0fe25
f800fb453c0015d9
d32087e182056946
66f991333c88e10f
afa0336c3afdcb60
2d628aeff6d5892f
7fddfcd15360b44c
c003090e80470aa6
03e0eb2d01c00702
07e0121107e0ee6c
0f8005bc07e00956
be0006393f8003f0
fff80a87ffb0fca6
063e0a447ffcef61
f80f14cd000ee9d9
ffffee5ffdc7f504
0000eff707e1fd73
f800f31d0000efda
ffc1fc65ffc3eee2
0f80f9df3fe01324
7d80e7a93e000aa9
3788ec16fff00a1f
7dc2ea4708000494
07f00378fff101d2
0000f39307c00ccf
f802fa330800f562
fa3f52fb7479e4dc
c5e5f97edc04b05f
40ea8104dbba9d8f
83d087785387b42e
b543f28ea5a040ea
fbefe94081ffe70d
83f80b9581f1fc8c
03f8ead903f004a4
03c0012303c0102f
080002b30000ee95
f9f8113978001633
021c043b7bfc0a20
f80f053b0006fbc1
fbfb1323f9e71325
0008f49d03f012ff
f9c7ee0008040033
03c0ffd8fbc3e8e2
0000ea5003c007f7
780002de0800f555
7000fc78fbf0ef8d
79e204f10804ec92
03f0eb3ffbf3f4b5
0000e7c0022016d7
f807f9fe78000c05
