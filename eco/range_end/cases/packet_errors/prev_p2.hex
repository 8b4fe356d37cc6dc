08b5dc219e47ca67
722001ab2eaa9038
1808e7751c78f3a5
e003f28d0000ed66
e3fbf876f173f030
0000fa970008f819
d003ed53000210ff
c383133dc103ef2b
cff91540effbf8d1
0e0017700ff8e82a
fe030a893c02f034
f801074dfc0b0487
c1f9f322f8fbe9da
010004fe01f8fcec
ff83f10607020ef0
fffbf5eefff3f7cb
1ef8e7033ff8e71d
1002f7191800e904
e00915c1f0730c8f
f803140300000d18
f0fbef8ff80303b4
00001810c0f9ef36
0078eadd03f8075a
000217db0000f7fe
270d363fd284ada3
9d4d8eb6473d05e1
fc0f18a5bc3f03d7
ff070197f0070141
fffff4c2ffff036b
1e3efc519ffd0b84
f83f117cbc3fef44
c3f7f704f1cf0019
0ff80a3e87f3fe16
0000f49900800a80
fc0308ea70020964
ff370d95ff03f7f1
ffff0756ffff091c
0784053b1ffeef0b
df83ef6a0f8208bd
7fc00afeffc10e4d
3f38eb563f700800
7f06fcbb3e0cfdd2
fe0f0cd8ffbf0076
fc07feaafc070acd
fcff0513fc3ff4f9
003c0a8df87f066a
007cf41780fffe39
800f0a79000e13e1
96e29788e86e3652
4895bd176f3b65ef
fc1fea5b00101203
ff9fe8fcfd8f08b8
ffff0700ffffeb77
3c0eeb563e9c1489
fdffeb847c1f1499
b7f7f61afffff3df
00f00c9500f00943
0000f8120000065f
e003176840000137
fb97fc52f001e951
ffff11acfffff19f
1fee14263fff100a
1fc017571fc209a3
2080f0143bc0f2c2
7f00fc952a001060
ffdee96fff8c03be
bf0ff0e3ff1f04eb
ff07f8b87f070070
ffff0d0fff1fefde
3f3ff3b8fffffcab
023cf56383ff05d9
cfffed63013ef5a9
c2f2b34797bf71ed
495f0669708509b4
e00b14b480001240
e6c3f73be107e8cc
0840152a4c4117c7
0000f8010000fe79
fddf07ba6000edd0
36f9f7c9fffff98a
007816cb0070f1c4
000ef4e3002cfe58
c0031240c007fc02
f08116e9f0031680
43f0f303c1c0fbbc
07c00c7607f8f899
00400e4500401747
0000f47c0040e756
4000f7270000ff4d
f580146ce200efab
7f80fd147f811704
ff830c1a7f80f27c
ff93eddcff030ffc
7fbff1d0ffbdfdad
1ffffaa4bfffecf3
bffff66e0ffef87f
db22d44bc7910bbe
9221548b52fc58c7
c003ea658007fb42
c063eec4c0e31675
2020ff6e8020fe27
8000f63420000150
e043f813c003eb24
0078eb4beffbfb4c
003ee709003cefc1
c3bff029c1fff83c
dc0fef33840ffd74
f8e7f800fc670b1b
00e0020a80e10e15
00e0168b00e0009e
003002a10020ef94
c064155ae078fa5c
8000151f8006ffb7
c080f14fc001f8c9
600014b9c200eb14
7d800f286e80eba3
7f000bc87f80133f
7f800f16ff800c56
1fdcf2013ffff028
1ffafce31fd4f446
f4647c0ffa4c3b77
39d3ae89e78385de
9ffff9babffff31c
8011fbeb9bff1664
583eecc10010e759
f00fe710f83f0225
c06316e0d007ed78
00380a9bc0fbfb28
f7ff1418013cedba
8ffffab5ffffe993
1c0717cc040ff17b
fcfffe9af83f1719
00ffedd9f07ffb08
0078f3a30078eb30
003ef0a40018eda3
c07fef11e03f0c05
8067ec7cc07ff96f
8041eb83806fe955
0000166f8203ebfc
f00011a7c80007a4
438018ab4180ef32
ff80f8b86f801353
3fe015443ff00a05
1e60f1a91fc0ffb2
897583dd00cf6e84
baf8d3266b51b85d
3cff0ecf3fff08f7
31bfe8bb3fffe7ff
fc1f1825021d153e
f8ff04b9fc3fefa2
81f705cef0ff00fc
839dfc8f837bf506
fffffa6d07de0a77
1ceff6159ffff407
3002e82300000afe
ff7ff096f0130831
187fee83f87f13ff
003e18e0007f0781
c01ff2fd801fe7ec
e07f1137e03f12c5
80fffbf7e07ffdc1
83ff0d5e81fff70a
8005ff8682ff0a52
f06101b58823e7e9
83c0efd5e1c308da
0f80e8560780ee59
3fe0e79a3fe0f5cb
1c000a641e000830
03170ae76efba834
08f0a0d3abd9f5c4
3810f8b93e001321
700cf32f787cff88
4403e8bc0006eb73
fc7f0a4df80f0f1b
11fffed4f97ff43d
07cff71e03bf0928
1ff3ff758fe70a81
1c08ff923f70148c
780211fc180007d6
fe1b1418fe03f57a
fc7f1179fe3ff196
b03f031fb87ffa81
c01fe7df801f07af
ef3feadec01ffaca
ffffef0bffff085a
07ff11b197ff0978
0005108d077f14f6
f9fff0af181f1751
83e70b6af3ff0228
0080089507c0fdd7
23e0f84f21e00429
2400eabc2600fafb
3b9a4948afdc1b77
3b333e9dc049c794
6000e8240000eb9b
e0edf146f07ae7ba
800011658006ee8a
fd3f0832e803fbe1
fffff8f3ffffff88
07e4f5370fff0fc9
0fe0f7090fc005e9
3f080edc1f30e964
ff8706007f0e03f4
ff03f36aff87f8ef
fe1e14ffff110dba
fc3f1085fc3f18eb
db9ff130f93ffd75
df9ff43fd71f0886
ffffeb44fffff1a7
1ffef06d3ffff548
0004ed6307bc18b4
fffffd7cfd1ffc8f
0ffff2bdfffff76b
000017ea0040ec8e
00c00b750040eb55
0000fdeb0000f1bd
0e4e49f0af737b58
7732458b9bfbb325
c00413028000f0d9
c0ff019ae07f0568
000209c8800ff987
f70304efcb03e930
ffff03beffffe8a4
1fe00f731ffe014a
0780eb9a0fe0fb7a
7f00fe502f80115a
ff870d02ff86eddd
7f8107d9ff830e7e
ff00f07b7f01e91e
ff3ff957ff1ff86e
ffff141fffff0207
1f83eefc9f87f711
7ff8f6417fc1e722
1ff80e573ff80649
0004eea80408f0f1
fffff4fa7f06fb8e
1ffcfe1efffbf137
183cfb4a1c38fdd9
83f80d7b81ffed97
0000f6a7800817f7
f49f3ed4e824662c
4499cbd041602c93
c43ff49c800feeff
f7ff0196ffffea5d
000709c3823f1701
f7831478cb87fe80
fff012cbfff3ecb8
37f000323ff80dbf
0380ee2e03c017ab
4f80100b0380e936
7fc010087f8007c7
3e00066e7f800f63
7c0002c87c000b84
ff83024cfc00fbac
ffeff3b9ffc7fb44
0fc0105b3fc0f66f
3fe00d7b0f8004dd
3ff8f4de7ff010b3
0b841068040818b8
fff3f909ffc2fa1d
0e7801753ff016cb
383e18743c1c1095
03ff18bd83ff0db4
000718b4000f0006
8f7f495d3a0ce133
684cf0358d75fbc9
801fef0a821fe85a
f3fff602fbfff7e4
01c7047903ffea0e
81c108b88bcf12b8
0000ec690bc00c83
73f0f6550bf011f4
03e00f7e03f8ff7a
03c00ea703c0f3e4
03c0fb5701c00115
00000db10200fa74
f800f7967800f840
f80014f8f8000809
7be0f6fbf8000af9
03c0154b73e00247
09c0fb380000e952
03f8f31e73f0e981
0bc605a40008edce
03e107edf3c30db5
0000ffe403c0ef3d
f83ef9770800fe72
03ff002f83ffe9f1
000613ef000ce734
f0fbf0d0f8031826
0000f78cc0f9fde0
0078109303f8ec84
0002f9d40000f983
ee030776e003f856
fc7b0b46fc03f9cb
03f8f9c4f1f9e9b3
000800b203f80cec
f803048200001326
fffb18b1fff31127
01f8e9b61ff8fc6b
0782e79c0380f0c3
fffb1215eff30cd3
3e0003333ff8eb5b
f8030d8f3c02fe8c
e0f1f1e9f8fb0409
00f8131600faf83a
00f8fb1f00f81715
000017aa0008f424
e501ea46e203fefa
fc0312c8ce0310be
ff830256ff03f5a2
e2a0715dab1ecc04
a48be4671e630d1a
fcff1876fc3febf7
003c14caf87ff89e
007c097e80fffba4
800ff9bf000e131f
c6031877c007faeb
ffffe7bffc03f448
bfff0e8affffe770
0f0c0e0a07fc10e6
ff07f2681f0e1431
fffb1449ffffed7f
03fceb753ffc12bc
07c0e78303c40f27
3fc0f4ec07c00b6a
3a00f3e43c0014f5
fc010e0c7c00034c
d871f4f7fc4b05c1
007c08001078fea2
007ce787007ef326
00060d81000ce966
e7c7e9abc38ffada
bf011832cf0701eb
ff83ffe3ff83f140
60068cb3108e7a1b
4f5b0e9e74d9a87e
ffff08f3ff1f0698
3f3ffbcdfffff541
023cf30983ff106b
cfffeea8013eff73
860313a68787050f
ff9b0bc4de010e6d
7ffff4d5ffff0154
0f8cecc81ffc0c3d
ff07f2f33f8617f9
fff100b0ff83143f
3bfc09d17ff803fd
00c005a901fe0614
0000fc020000ecd6
600010d300000a07
e637ebdce300076c
fc7f0449fe3f0fc4
b1ff138df87feb87
81fff84a83fff2b8
81dfea89023fed03
87c103878bffeca1
2c00efb40f83f6e2
ff81f17fff831104
9479409aeaf30d71
28fa92714c31e182
ff9304caff0309dd
7fbff44effbdfb7d
1fff0800bffff93d
bffff7100ffe00cf
1f03f782bfef02c9
ff83f3c61e01fe1d
7ff8eee3fff1e844
0c00edad0fc0e8df
7800f7bc1800fe8e
e0100ccc700018f3
60fc06636078179f
0068181600fc140b
0000077e00200ab3
c102015fc000ea6a
c7030480c300fa76
fc1f071dce03f997
fffffba6fd3f150b
07ff1844fffff35e
0dffff330ffffcbc
01c10bc29fffe9e7
00001044070010c3
f80001c87c000727
462f1cdfd6ee12d5
68ba407e43702418
7f00f0cf7f80f290
7f80fe38ff801719
1fdcf6bf3fff1767
1ffa0b861fd4084a
1000fc213fc80bca
f80115100000018e
7ff0eab1ffe1ee74
0000f5780260042f
f000f7da20000dc3
c000e90fe000fcdd
c07cfd82c030f4be
007eeac4c07c109d
803f1648003ef4ce
c3fffed6c1fff8af
8781174e83ef0b0c
fe01f86f8e00152c
fffff5a8ff9ffd20
1ffcf1f2ffff10c3
1df405a21ffeffe3
03f0023a3fff146d
000017730200f4b6
f8a11776fc020b32
d2233e9b5b321bf1
0e35d13518a188be
438008614180e77f
ff8018366f8011b4
3fe00da23ff00707
1e60e8c41fc0faa9
3000ffd23c60eef5
f000f79c00000e6b
40f0104efbf10ae4
000012640000feba
f02ff48c4006077c
c03f0f08e03ff739
c17fff26c07ffafe
803f0930807f0170
dbffeace803f0cb5
8fff18a2f7fffa66
0c8013a80fffff2f
7800f69d0000f469
fff30f38ff8313be
1ff0f3727ff804a4
3c3016310e0014ae
77fc00887ffa108a
0404f39e064afcf0
ff1f158fb802ff18
ec4f6bc2dda05857
193044deb076bcaa
83c0fbf7e1c3f929
0f80139407800f12
3fe0e89f3fe0eb7c
1c00f73a1e0011b7
780c00c378300921
f4030c1df006f9d3
d079e740fcf3132b
000c016a003cea5d
f73ff18fe01f11ef
ff3fef51ff3f0cdb
dfffe94ddfffef08
9e3fe9839fff0334
ffff0e42999feaa3
0fff10b7f7ffed80
0c40efe00ffcff91
10001711180016c8
ffe1f183f1810f55
0480e78c4fe0f11d
7890eeac0000f891
f3fc00cdfffa15c8
0004fca20008f2dc
ffbffa3c600312cf
1f03e39cf8da7429
e05dc969e97ed40d
83e70cb7f3ff0000
008017ca07c00cc3
23e0098e21e0025f
2400ee7226000a42
f90ff82bf81812de
ff17feb2f30f1830
fc3dedb6fe7f000f
d00febef181e0bc9
f79f174af39f16dd
ffff07b6ffbff279
bfffffe9ffff08ee
1c0e13dc1fff0116
ffff0e4539c7ec59
07f003ce07f10231
0c080251063010d5
f8070e877c040403
ede112e6f0c3183e
0000f77c00f0ffed
400018120000f281
58780307eefb17ca
0100fbe00000eabf
c7030116c306f792
e1e83fc221e1d896
e8d6d9de3c3cf3d7
0fffeb5bffff0b41
0000179500400908
00c00e800040e7e5
0000ff1100000861
f18ff897f803ec4f
c7030d9fe38fe826
fc3dee8dee1b1676
f9cf1319fc1f0400
8783e8aefbcf1135
7f80f13a0f81eb7c
7fe006387fe005a5
3f00eb753f0011cf
fff3052a7fe418bd
07f0e9491ff00c5b
080012350000ee54
fecf06e7fc0e17c7
9873ee79fc77e7d9
000805890078eb62
c227fcc30006f58e
e879fcc9e67bf72e
83ee01b3313c02eb
8fa3f519c7e70cf2
cc44c0bdec874382
a2d03a61cccf36cd
1ffcfc6ffffbeb70
183c0fe21c38eb21
83f8fe0081ff0224
0000e9d3800815fd
f1ef15d8f807e71c
03800a6dc3c701f1
fc0018f40600f593
ffef133cfe0fee42
17c109daffef16dc
0f80140f07c00ba0
7f00f0173f80fdad
7f0003547f000d38
fffbf1e1fff2f080
00f814b61ff802b6
0000e878000010a4
ffff05d4e0020acb
3e3bedd6ff3717d8
99fe0a8efd7df9b7
8307f66183df1615
cd3d0bc104130fd1
ffff13bcfffff033
0f800fcd0ffff2a6
d8d2bcc4ea1c6a98
3aa4b34e0788f402
0e78f3a03ff00f96
383efae53c1c0a3c
03fff63183ff1372
00070a51000ff922
f9ff0998f83f10a3
03c01065f3ffecf2
0c00f60f0600ea67
fdf7fe82fc03f0bd
37e007b8ffff0838
0000163603c0ffca
480013f7000015f4
ff800ca37c00f3a7
fff0004dffe0ec5b
00780aef3ff8eec5
0006169a0004093d
f003f898c0030397
7e3f0dc2c411fb23
fffffb93ffbfef62
07fff0a0fffff4da
bf9d020406011357
ffffe713fffff593
0780fa7c07e003af
67958cde0c55ca81
850f74af07298ccf
0000028903c0f74f
f83e027f0800f17e
03fff4a183ffe99e
0006f7f8000ce939
fbff14c7f81f07e8
03ec0a41f3fff699
0000eb100200fde0
f9c1ef6ef80304fa
03f80690fbf915e2
03e0077703e0175b
8800ee070000096a
f9c00c94f800111d
03f00cd5f3c0f722
003ceaf500381136
f80fed94003e027a
fbc3ff68f9c7140a
8800f8508001100f
fbff0e24f80013b0
03dcfeb973fe0f67
0800040500001441
73f00b9ffbf1e8ee
0000fb7a03e0fc0a
76127a89b4db4ae5
d429435a627563ca
08b5dc219e47ca67
722001ab2eaa9038
1808e7751c78f3a5
e003f28d0000ed66
e3fbf876f173f030
0000fa970008f819
d003ed53000210ff
c383133dc103ef2b
cff91540effbf8d1
0e0017700ff8e82a
fe030a893c02f034
f801074dfc0b0487
c1f9f322f8fbe9da
010004fe01f8fcec
ff83f10607020ef0
fffbf5eefff3f7cb
1ef8e7033ff8e71d
1002f7191800e904
e00915c1f0730c8f
f803140300000d18
f0fbef8ff80303b4
00001810c0f9ef36
0078eadd03f8075a
000217db0000f7fe
270d363fd284ada3
9d4d8eb6473d05e1
fc0f18a5bc3f03d7
ff070197f0070141
fffff4c2ffff036b
1e3efc519ffd0b84
f83f117cbc3fef44
c3f7f704f1cf0019
0ff80a3e87f3fe16
0000f49900800a80
fc0308ea70020964
ff370d95ff03f7f1
ffff0756ffff091c
0784053b1ffeef0b
df83ef6a0f8208bd
7fc00afeffc10e4d
3f38eb563f700800
7f06fcbb3e0cfdd2
fe0f0cd8ffbf0076
fc07feaafc070acd
fcff0513fc3ff4f9
003c0a8df87f066a
007cf41780fffe39
800f0a79000e13e1
96e29788e86e3652
4895bd176f3b65ef
fc1fea5b00101203
ff9fe8fcfd8f08b8
ffff0700ffffeb77
3c0eeb563e9c1489
fdffeb847c1f1499
b7f7f61afffff3df
00f00c9500f00943
0000f8120000065f
e003176840000137
fb97fc52f001e951
ffff11acfffff19f
1fee14263fff100a
1fc017571fc209a3
2080f0143bc0f2c2
7f00fc952a001060
ffdee96fff8c03be
bf0ff0e3ff1f04eb
ff07f8b87f070070
ffff0d0fff1fefde
3f3ff3b8fffffcab
023cf56383ff05d9
cfffed63013ef5a9
c2f2b34797bf71ed
495f0669708509b4
e00b14b480001240
e6c3f73be107e8cc
0840152a4c4117c7
0000f8010000fe79
fddf07ba6000edd0
36f9f7c9fffff98a
007816cb0070f1c4
000ef4e3002cfe58
c0031240c007fc02
f08116e9f0031680
43f0f303c1c0fbbc
07c00c7607f8f899
00400e4500401747
0000f47c0040e756
4000f7270000ff4d
f580146ce200efab
7f80fd147f811704
ff830c1a7f80f27c
ff93eddcff030ffc
7fbff1d0ffbdfdad
1ffffaa4bfffecf3
bffff66e0ffef87f
db22d44bc7910bbe
9221548b52fc58c7
c003ea658007fb42
c063eec4c0e31675
2020ff6e8020fe27
8000f63420000150
e043f813c003eb24
0078eb4beffbfb4c
003ee709003cefc1
c3bff029c1fff83c
dc0fef33840ffd74
f8e7f800fc670b1b
00e0020a80e10e15
00e0168b00e0009e
003002a10020ef94
c064155ae078fa5c
8000151f8006ffb7
c080f14fc001f8c9
600014b9c200eb14
7d800f286e80eba3
7f000bc87f80133f
7f800f16ff800c56
1fdcf2013ffff028
1ffafce31fd4f446
f4647c0ffa4c3b77
39d3ae89e78385de
9ffff9babffff31c
8011fbeb9bff1664
583eecc10010e759
f00fe710f83f0225
c06316e0d007ed78
00380a9bc0fbfb28
f7ff1418013cedba
8ffffab5ffffe993
1c0717cc040ff17b
fcfffe9af83f1719
00ffedd9f07ffb08
0078f3a30078eb30
003ef0a40018eda3
c07fef11e03f0c05
8067ec7cc07ff96f
8041eb83806fe955
0000166f8203ebfc
f00011a7c80007a4
438018ab4180ef32
ff80f8b86f801353
3fe015443ff00a05
1e60f1a91fc0ffb2
897583dd00cf6e84
baf8d3266b51b85d
3cff0ecf3fff08f7
31bfe8bb3fffe7ff
fc1f1825021d153e
f8ff04b9fc3fefa2
81f705cef0ff00fc
839dfc8f837bf506
fffffa6d07de0a77
1ceff6159ffff407
3002e82300000afe
ff7ff096f0130831
187fee83f87f13ff
003e18e0007f0781
c01ff2fd801fe7ec
e07f1137e03f12c5
80fffbf7e07ffdc1
83ff0d5e81fff70a
8005ff8682ff0a52
f06101b58823e7e9
83c0efd5e1c308da
0f80e8560780ee59
3fe0e79a3fe0f5cb
1c000a641e000830
03170ae76efba834
08f0a0d3abd9f5c4
3810f8b93e001321
700cf32f787cff88
4403e8bc0006eb73
fc7f0a4df80f0f1b
11fffed4f97ff43d
07cff71e03bf0928
1ff3ff758fe70a81
1c08ff923f70148c
780211fc180007d6
fe1b1418fe03f57a
fc7f1179fe3ff196
b03f031fb87ffa81
c01fe7df801f07af
ef3feadec01ffaca
ffffef0bffff085a
07ff11b197ff0978
0005108d077f14f6
f9fff0af181f1751
83e70b6af3ff0228
0080089507c0fdd7
23e0f84f21e00429
2400eabc2600fafb
3b9a4948afdc1b77
3b333e9dc049c794
6000e8240000eb9b
e0edf146f07ae7ba
800011658006ee8a
fd3f0832e803fbe1
fffff8f3ffffff88
07e4f5370fff0fc9
0fe0f7090fc005e9
3f080edc1f30e964
ff8706007f0e03f4
ff03f36aff87f8ef
fe1e14ffff110dba
fc3f1085fc3f18eb
db9ff130f93ffd75
df9ff43fd71f0886
ffffeb44fffff1a7
1ffef06d3ffff548
0004ed6307bc18b4
fffffd7cfd1ffc8f
0ffff2bdfffff76b
000017ea0040ec8e
00c00b750040eb55
0000fdeb0000f1bd
0e4e49f0af737b58
7732458b9bfbb325
c00413028000f0d9
c0ff019ae07f0568
000209c8800ff987
f70304efcb03e930
ffff03beffffe8a4
1fe00f731ffe014a
0780eb9a0fe0fb7a
7f00fe502f80115a
ff870d02ff86eddd
7f8107d9ff830e7e
ff00f07b7f01e91e
ff3ff957ff1ff86e
ffff141fffff0207
1f83eefc9f87f711
7ff8f6417fc1e722
1ff80e573ff80649
0004eea80408f0f1
fffff4fa7f06fb8e
1ffcfe1efffbf137
183cfb4a1c38fdd9
83f80d7b81ffed97
0000f6a7800817f7
f49f3ed4e824662c
4499cbd041602c93
c43ff49c800feeff
f7ff0196ffffea5d
000709c3823f1701
f7831478cb87fe80
fff012cbfff3ecb8
37f000323ff80dbf
0380ee2e03c017ab
4f80100b0380e936
7fc010087f8007c7
3e00066e7f800f63
7c0002c87c000b84
ff83024cfc00fbac
ffeff3b9ffc7fb44
0fc0105b3fc0f66f
3fe00d7b0f8004dd
3ff8f4de7ff010b3
0b841068040818b8
fff3f909ffc2fa1d
0e7801753ff016cb
383e18743c1c1095
03ff18bd83ff0db4
000718b4000f0006
8f7f495d3a0ce133
684cf0358d75fbc9
801fef0a821fe85a
f3fff602fbfff7e4
01c7047903ffea0e
81c108b88bcf12b8
0000ec690bc00c83
73f0f6550bf011f4
03e00f7e03f8ff7a
03c00ea703c0f3e4
03c0fb5701c00115
00000db10200fa74
f800f7967800f840
f80014f8f8000809
7be0f6fbf8000af9
03c0154b73e00247
09c0fb380000e952
03f8f31e73f0e981
0bc605a40008edce
03e107edf3c30db5
0000ffe403c0ef3d
f83ef9770800fe72
03ff002f83ffe9f1
000613ef000ce734
f0fbf0d0f8031826
0000f78cc0f9fde0
0078109303f8ec84
0002f9d40000f983
ee030776e003f856
fc7b0b46fc03f9cb
03f8f9c4f1f9e9b3
000800b203f80cec
f803048200001326
fffb18b1fff31127
01f8e9b61ff8fc6b
0782e79c0380f0c3
fffb1215eff30cd3
3e0003333ff8eb5b
f8030d8f3c02fe8c
e0f1f1e9f8fb0409
00f8131600faf83a
00f8fb1f00f81715
000017aa0008f424
e501ea46e203fefa
fc0312c8ce0310be
ff830256ff03f5a2
e2a0715dab1ecc04
a48be4671e630d1a
fcff1876fc3febf7
003c14caf87ff89e
007c097e80fffba4
800ff9bf000e131f
c6031877c007faeb
ffffe7bffc03f448
bfff0e8affffe770
0f0c0e0a07fc10e6
ff07f2681f0e1431
fffb1449ffffed7f
03fceb753ffc12bc
07c0e78303c40f27
3fc0f4ec07c00b6a
3a00f3e43c0014f5
fc010e0c7c00034c
d871f4f7fc4b05c1
007c08001078fea2
007ce787007ef326
00060d81000ce966
e7c7e9abc38ffada
bf011832cf0701eb
ff83ffe3ff83f140
60068cb3108e7a1b
4f5b0e9e74d9a87e
ffff08f3ff1f0698
3f3ffbcdfffff541
023cf30983ff106b
cfffeea8013eff73
860313a68787050f
ff9b0bc4de010e6d
7ffff4d5ffff0154
0f8cecc81ffc0c3d
ff07f2f33f8617f9
fff100b0ff83143f
3bfc09d17ff803fd
00c005a901fe0614
0000fc020000ecd6
600010d300000a07
e637ebdce300076c
fc7f0449fe3f0fc4
b1ff138df87feb87
81fff84a83fff2b8
81dfea89023fed03
87c103878bffeca1
2c00efb40f83f6e2
ff81f17fff831104
9479409aeaf30d71
28fa92714c31e182
ff9304caff0309dd
7fbff44effbdfb7d
1fff0800bffff93d
bffff7100ffe00cf
1f03f782bfef02c9
ff83f3c61e01fe1d
7ff8eee3fff1e844
0c00edad0fc0e8df
7800f7bc1800fe8e
e0100ccc700018f3
60fc06636078179f
0068181600fc140b
0000077e00200ab3
c102015fc000ea6a
c7030480c300fa76
fc1f071dce03f997
fffffba6fd3f150b
07ff1844fffff35e
0dffff330ffffcbc
01c10bc29fffe9e7
00001044070010c3
f80001c87c000727
462f1cdfd6ee12d5
68ba407e43702418
7f00f0cf7f80f290
7f80fe38ff801719
1fdcf6bf3fff1767
1ffa0b861fd4084a
1000fc213fc80bca
f80115100000018e
7ff0eab1ffe1ee74
0000f5780260042f
f000f7da20000dc3
c000e90fe000fcdd
c07cfd82c030f4be
007eeac4c07c109d
803f1648003ef4ce
c3fffed6c1fff8af
8781174e83ef0b0c
fe01f86f8e00152c
fffff5a8ff9ffd20
1ffcf1f2ffff10c3
1df405a21ffeffe3
03f0023a3fff146d
000017730200f4b6
f8a11776fc020b32
d2233e9b5b321bf1
0e35d13518a188be
438008614180e77f
ff8018366f8011b4
3fe00da23ff00707
1e60e8c41fc0faa9
3000ffd23c60eef5
f000f79c00000e6b
40f0104efbf10ae4
000012640000feba
f02ff48c4006077c
c03f0f08e03ff739
c17fff26c07ffafe
803f0930807f0170
dbffeace803f0cb5
8fff18a2f7fffa66
0c8013a80fffff2f
7800f69d0000f469
fff30f38ff8313be
1ff0f3727ff804a4
3c3016310e0014ae
77fc00887ffa108a
0404f39e064afcf0
ff1f158fb802ff18
ec4f6bc2dda05857
193044deb076bcaa
83c0fbf7e1c3f929
0f80139407800f12
3fe0e89f3fe0eb7c
1c00f73a1e0011b7
780c00c378300921
f4030c1df006f9d3
d079e740fcf3132b
000c016a003cea5d
f73ff18fe01f11ef
ff3fef51ff3f0cdb
dfffe94ddfffef08
9e3fe9839fff0334
ffff0e42999feaa3
0fff10b7f7ffed80
0c40efe00ffcff91
10001711180016c8
ffe1f183f1810f55
0480e78c4fe0f11d
7890eeac0000f891
f3fc00cdfffa15c8
0004fca20008f2dc
ffbffa3c600312cf
1f03e39cf8da7429
e05dc969e97ed40d
83e70cb7f3ff0000
008017ca07c00cc3
23e0098e21e0025f
2400ee7226000a42
f90ff82bf81812de
ff17feb2f30f1830
fc3dedb6fe7f000f
d00febef181e0bc9
f79f174af39f16dd
ffff07b6ffbff279
bfffffe9ffff08ee
1c0e13dc1fff0116
ffff0e4539c7ec59
07f003ce07f10231
0c080251063010d5
f8070e877c040403
ede112e6f0c3183e
0000f77c00f0ffed
400018120000f281
58780307eefb17ca
0100fbe00000eabf
c7030116c306f792
e1e83fc221e1d896
e8d6d9de3c3cf3d7
0fffeb5bffff0b41
0000179500400908
00c00e800040e7e5
0000ff1100000861
f18ff897f803ec4f
c7030d9fe38fe826
fc3dee8dee1b1676
f9cf1319fc1f0400
8783e8aefbcf1135
7f80f13a0f81eb7c
7fe006387fe005a5
3f00eb753f0011cf
fff3052a7fe418bd
07f0e9491ff00c5b
080012350000ee54
fecf06e7fc0e17c7
9873ee79fc77e7d9
000805890078eb62
c227fcc30006f58e
e879fcc9e67bf72e
83ee01b3313c02eb
8fa3f519c7e70cf2
cc44c0bdec874382
a2d03a61cccf36cd
1ffcfc6ffffbeb70
183c0fe21c38eb21
83f8fe0081ff0224
0000e9d3800815fd
f1ef15d8f807e71c
03800a6dc3c701f1
fc0018f40600f593
ffef133cfe0fee42
17c109daffef16dc
0f80140f07c00ba0
7f00f0173f80fdad
7f0003547f000d38
fffbf1e1fff2f080
00f814b61ff802b6
0000e878000010a4
ffff05d4e0020acb
3e3bedd6ff3717d8
99fe0a8efd7df9b7
8307f66183df1615
cd3d0bc104130fd1
ffff13bcfffff033
0f800fcd0ffff2a6
d8d2bcc4ea1c6a98
3aa4b34e0788f402
0e78f3a03ff00f96
383efae53c1c0a3c
03fff63183ff1372
00070a51000ff922
f9ff0998f83f10a3
03c01065f3ffecf2
0c00f60f0600ea67
fdf7fe82fc03f0bd
37e007b8ffff0838
0000163603c0ffca
480013f7000015f4
ff800ca37c00f3a7
fff0004dffe0ec5b
00780aef3ff8eec5
0006169a0004093d
f003f898c0030397
7e3f0dc2c411fb23
fffffb93ffbfef62
07fff0a0fffff4da
bf9d020406011357
ffffe713fffff593
0780fa7c07e003af
67958cde0c55ca81
850f74af07298ccf
0000028903c0f74f
f83e027f0800f17e
03fff4a183ffe99e
0006f7f8000ce939
fbff14c7f81f07e8
03ec0a41f3fff699
0000eb100200fde0
f9c1ef6ef80304fa
03f80690fbf915e2
03e0077703e0175b
8800ee070000096a
f9c00c94f800111d
03f00cd5f3c0f722
003ceaf500381136
f80fed94003e027a
fbc3ff68f9c7140a
8800f8508001100f
fbff0e24f80013b0
03dcfeb973fe0f67
0800040500001441
73f00b9ffbf1e8ee
0000fb7a03e0fc0a
76127a89b4db4ae5
d429435a627563ca
