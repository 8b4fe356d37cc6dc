b618bcf17ecc22e9
a2c1bda4a054c170
c0fb0d9200700f08
0000e7fc0008ed91
f9f31323c0030f3b
07f8072dfffb1601
01f806cc03f8f1a2
00000f9102081361
fff3fdd6ec03ec3a
13f812d9fffbfe5b
0000015d0008e995
f8f9147dfc73fdd6
0078ec4210f8e9fc
0000033b0078f529
c00108fa000a0ea0
e003f122c0031597
e0030ab8f003189a
c383fa1fc1810e5a
ff83fd7aef830b66
ff03fc65fe03f4b9
fffb0f2afff31207
07800e203ff8f560
3ff800873ff801cf
1ff812043ff80d0e
2729c5c8a112ef4b
2d858557095eace3
e0fffcbda07ff14e
010e0c4781bf056a
ffff023de707ea57
1ffce9a7ffff0803
00fcecd30afcf767
0000113d00cc0eca
fdf3fba88003ef4d
33fcee66fffffbb6
00001487000c090b
fffff8d1ff33f496
087c0a22ffff12e7
807f1616007e119d
800ff8ac807fec6d
c007fb0180071304
e1fffc82e07fed25
83c3f06f81c70fed
0e000e5d0200f533
7c00e8ff7e00e7e6
fff1064dfe01ec2f
008010f57ff8f697
07f0e8e83fc013ce
0bf8170b0ff0ee46
0154aedeefea53ea
8284b6eabd8bafd6
e0fff83b001ff359
038f0fa7c1dff24d
eff712710787121f
3ff8ef52fffbf76e
10fce73f187cf15e
0004f7ec007e11ef
e003ef730003f481
60f8e725f9f9f1f3
0006051c000c13bd
effff820e383f0ef
3f7f0abdff7f10da
bfff0b313f7ff789
803ff1fd92fffa4e
801febc8800f03ca
f3ff0e0ce03feb03
07e31756c3ff1178
0400ed5c0200f406
fc00e79af8001687
fcf0ea3ffc01ef46
0000f0b2fbf8e8a0
0020185000e0fc51
63f8f63f01f000d1
682764e3ecd6ffae
004a3e09df9cc677
c1ff00ae803ff1b0
03cf0738c1ff079c
07c0f21f0782e95d
3c30f3bd3f700998
707c17963c3c0406
000ff843f0ff0a96
c00308f280071481
e07813b4e8fbf6ca
0086083c004c053d
83910cb881c30b9f
7f1c024907100013
ffff1524fffe13e3
1c3ffe40bffff68d
b01fe8f8181f1873
e1ff0445f0ff0c37
07fe0d5483fff0a5
0400f9260600f915
f801e7cef8011762
fc31ee84fc030c35
503cfe6bfcf9f79b
0010f55d80780acd
c3fc07df01f0fe97
5484f2d6be58997b
d13ffc572aad0942
c3ffeaf4807fe800
03ef0cd583fffa17
0000f97503c00df6
680003b70000fdba
ff7efd047e1cee50
977f0f84ffff18b5
9f1705760f0f18c6
fe7fe9a1df7feaff
91ffec9d187ef999
03c1eeba83e707f5
0f80138207800cb5
7ff8eb2bff800e1a
3c1c05917e7c007e
f00ffc02381f089e
c3ff06d5f1ffef0a
07f8f66403fdf867
00000a3d0c0c0506
fa030b9ef807015d
ff330b1fff030bc9
ff3df8dcfffb0e1f
81ff1453807ff766
87ff02a203ff027b
2df3df7a8970d431
0c67c181803b3edf
9fff1587bfff0736
07fe060c9fffee5a
0000eb3600e816e4
c000e96400000029
ffbf0909ef0a00ab
ffff0379ffffff33
bf9710203fff1610
ff3ffa5dbfbf05ca
ffff0a52fffff6dc
03ea0211bfffea67
038007de0180f55d
7f00131b6f80f124
7c00ea6a7e00f78e
f83f0f6af80e1355
c3ff0b43fbfffbe4
007007d103ff019f
00000ba8000817d2
e3070a40e107f19d
ff030c50ff030682
ffbf1521ff1b024b
83fffb7983fffba4
07ffeddb03ff0349
a93bf4eb26372bed
a4ab58e77997f70f
3fffe9403ffff1e9
1dfc15051ffceae1
007ced6f00fc057f
8003f4a70006112c
efc1fa1dc383fa99
3fc01067ffd903e0
3f80104e3fc0ee03
7f80f9443f80e92d
ffff10b37f9cff5e
13fcf28d7ffffec1
038001a401c0fa03
0c00079f0200f330
fc00f5dd7c00115b
fc7f183dfc0f132b
93ff13c8f9fffc8e
00300fd503fcf15b
c006ef390008faab
ffc7ea4bfb87017f
be01eb758f8112bb
ff80fe2efc000b48
bfff1272bffff30b
07f80af307ff03bb
ac5f34596398bb5d
19990b32a245acb8
3ff0fdbd3fe0ee50
3ff804203ff8fb7f
00fe12f218fc155c
81c7048a00fff85c
87c1001583c3f8bc
07c0fd320fc0f223
3c80e7270ec00f79
7300efe23980eee7
7ff000777f00f133
3ffc0d277ff80923
00e6f55f03fcf100
00000d850000f6d2
e40010c7e000162d
fc37ffd1fe07eb4a
f3fdfe6afdffebfb
003cebb103fcef15
cf9ff8f1011e032f
dfc701cfffcf1479
1c00eec11e000ea7
ff80f16e7800ffca
3ff8f6a43ff80351
07f817b50ff8f5ad
d4f5cdc29b1150ca
b34e041b7ff2cc91
7f80093c3f80fc38
7f380e257fb006d6
3ffefe5a7f7cff89
01ff156b1fff02b5
01e1eee203e7f8f9
0000e96603e00afa
6000e9670000f316
4380084761c00e46
ef00f2be03000b07
7ffc0976fff8ecb8
007efb513ffc0ea7
000017920004f513
c003f257c001f25a
fc03ea8aee0313e9
ffffe9f3ffff15bb
03bcf8f803fc12c8
cfe7fe8a078ee9bb
3fe10c6bfff7fcfc
3c00e90d1e001408
f803f903f800080f
1ff8f0b73ff0ebda
03f8f0bf07f8f34c
5a6eaaf4dfdd3d37
9e69b71ed13ba093
7e0006403f00eb82
7f90f3267e000a59
fffe02047fb8f086
3dffec9d7ffff7b4
00f0f66103ff0096
0000142c00f0f292
e000082000000e14
c1c70342e1effa92
0000f330000018ae
fff8e940ef901748
103c07077ffcfcfd
f06f0ade003ef568
80030c3fc0cf14b6
ec01f2a8800317fb
ffff0565fffbe823
0ffc172d3ffcfd52
07c3ee5c07c6fc9c
0f00fc470fe0f948
7c0005c61e000b2a
ff230111fc0713a5
1ff0fd813ff0006d
03f8feff07f815c0
13fcf0afcb56f6f9
808508ea5c33478a
7c00f7d73e00f6ba
fc00ebe0fc00f28e
77d0f4fcff800e15
35fce9407ff81294
01fc00513bfeeecf
001c161d007c0a7e
c03fefdb001efe51
c3fff7f0f3fff943
0000ee0103c4f622
fc50ed138800f55e
301cedea7e38f7ca
f9fff224783e073e
8007ee7bf3ff0144
c801eaa2000309ae
fff9ec77ff93ef66
07ec0e9a7ffc184e
07e0f15c03e0e7a4
0600139107e0fc45
fc0010cb0c000d4d
ffbf1807fc070cc3
3ff8fde43ff00edd
03f8f1c007f8ed44
8fcd34c25c07cd33
2f1a3745928f1835
0000e8f200000d90
f80103d6f800f165
7000f0abfbc1e77b
71f8fc800a101731
03fce75a7bfcfb4c
001f0074023e01d6
f9ffee75f81ff5c6
83ffe94afbff0911
0006ebf303fee877
f801f91e0803fc14
70080c2cfa1814da
f9fffd84f81ef3d0
03ef1897fbff01ac
880301380007158d
f3f1f8ccf9c3f2c7
03f813b003f0f25b
03f00eec03f80132
0000ffd203e0ee06
f80005da0000f3cb
f803efa9f803f645
03f80b6a03f0fe76
03fc0f4103f8f82c
fffbebecfff3f3fd
0780fa713ff8fa84
3ff8fec53ff80385
1ff8f1fd3ff80064
00000e9b00880016
fe03ec70e403f443
fc0bf155fe03fe55
f00316a33800f7a4
c07bf472c071efa4
007815bc0078ed8a
0070fe7a00781032
007804ba007a0c71
00000113000803f7
e003eb3bc003ee5f
c1f90d4ce17be9dc
06f80ed803f8f40f
00001164000815e4
f0031183e003f082
e7fb07c8e183f819
1ef8f231cff9f87a
390207f51c000ff8
c783fd59f383f9d8
7151919d353d21bb
208939da4d7cf005
fff11114fe01f58d
00800dc27ff8e877
07f0007a3fc0fa6a
0bf8f7ef0ff014b4
0000ee2500401155
c001f69700000468
ff0f0bf9fe01f021
fd3ff992fe3ff5b4
ff7f06acf93f081a
9effee4ecfff0c87
807f040e807f165a
807ff7e9807f09b5
800f0097803feada
e03f02f3c00f0657
ffffefd6fffffd5c
0078efd987ff0d3f
200e0cef0000f224
ff8f0aa4f807ebbc
dffb0ea5fff7f804
1e00ef730ff017cb
7fcefb963c00f112
9f81f5a1ffff0ebf
b60fc0cac0ad4c26
e0e02110d291b045
fcf0012efc01f455
00000ee2fbf8ec70
0020fda600e0f7a6
63f8f3f201f00c58
002eee25007ce7b1
800305ea800316f7
fe01f9e3e201f521
ff1feb39fe0709fa
ffffefa2ff9f06f9
bfffee29ffff0df8
103ff6053c7f1226
c03f1877003f1414
c01ffebfd07ffa52
c79f0584831ffcea
ffffeec1fffff54e
0018fca11ffe02c7
f50ff1eb001ce7ba
ffff0cf1ff9fe83f
1fe3fdbfffff181e
3f0012521f800afe
ffff02a97f80feeb
3f8011a1ffff08b6
c5f3a09b1f13c0e6
1638e52b4dc8d60c
fc31e7cffc03f197
503c0a43fcf9065f
0010ecf6807815a2
c3fc08f801f0eec6
0c7e007d023c1265
91c7f1c9880ffca5
86010d2ec203f76f
ff80121fff01e7c0
ffc0f7beffc7e90c
3e38ebb31f10f46b
7f3ff1bd7f3c07c5
fe3fe84dfe3f0e39
ffff10b8ffff0add
87c7f0d593cf09e6
3ff9112a8ff3f59b
101cfa253ef803f4
e787e7df010e07a2
ffe3f25eff87f749
3fc00a3b7ff1f8c9
000012e10000119f
ffc3113c7f00e796
3f8005367fc10f79
f4bcdf29b8423cf3
7117d7781ed601a8
ff3301d5ff030c1c
ff3d06c4fffbf851
81fffdf0807ffc06
87ffe88d03ff10b2
0c3e190e063c028e
f9ef16eef83ff85f
0001e9ecc1c7ef82
ff80f9858781ed33
7fc0ea6effe1fc6f
3f00f34d3f00eb4c
ff9e0e2cff9815a6
ff1fef27ff0f0c93
ffff05cbfffff0f6
17c0f02a3feff3db
0e70f7c207c0132a
308c0ff51c38ec79
c3830e39718e02b5
6fc0ea70c7c3f850
38e010f33fe0e92d
0100f2ef10000c32
ffc0f7fae780e889
3f801254ff000ff4
e52e73b7eae0f265
093673bf60ab603b
ff03ed84ff030fc8
ffbf077fff1bfe4f
83ff09ff83ff0ea4
07ffe91b03ffeeff
0400f7880614eec8
f9fff9a0f81ffa50
03000de1c1efe99b
cfc1eae40780f0d4
1f80f32c7fc0ef4e
7f80fe9b3f000bed
ff810002ff80ff23
7f80ee8f7f800413
fff9fa29ff81fffe
3fe0f1017ffc1407
060001c307e0eef2
f8fc05cc3c180661
03c20f7effeff27f
000003df00800437
7028ecac6830f181
4386f206610c1625
cc01156fc6430f15
7880f3381800012b
b463e98028450057
a038f097cd8c3e9a
be01e8ff8f81fbe4
ff80eb14fc00154e
bfff0332bfff00f9
07f8f10f07ffee3c
00000ebd0600f844
ffff1758fc17f10e
03ee10d4ffffee20
87e010d007c2f29e
0380f52103c01283
7f800d1b2780ede6
7c0011bdfe800acc
7a000e3f79800376
7f40139c7f00f583
3bf80eb57ff8eeef
0000091003800b3f
fcfffad34c00fb05
03f70336ffff0403
000000ba0040fc6c
f13c17820000fe0b
d7ef0a42fbfef1f0
0c0014588f03e72f
f800fcb7fc000d94
0aa8af4d56f1cc1f
7de00af17c33fe90
1c00ee851e00ffac
ff80120478001598
3ff8f6683ff8ffd1
07f812e80ff8ff23
0f00faba070800b1
ffff16a5ff07f387
1ffe167affffee0c
00400c3712e00631
01c0ee8d0000fc59
0600002f43c00661
780007ed0c00e8fe
f0000c707800fd27
cc00ff5040000628
fff81843fff0f6b4
060015bc17e80ad5
fc370ddb0c000f2a
73fdf896fdfbf6df
0006166c003c0bcb
ffff047ec01f1826
bfff096bfffff705
0c00ea720e00fe9c
f8bf07b7fc07ecc0
b1d3f654837822ef
864523f1487dcd43
3c0016341e00f716
f8030af2f800f544
1ff8ecfa3ff0fa7f
03f80d8307f8fe1c
0f00f4770788fd65
fff307a1ff83ebac
3efcf590fff903c0
00780fa23078ef57
81e4eedd00fc1378
0200ec8283e00d09
f80013e40400f7ed
f3c70074f867164f
8700062680000932
fff8e8d5fff016ee
1e04f4471fec14c1
fc13071c1c001074
f3fdede7f9f9f21b
000e109903fcf505
fdc70f75800f0c28
03f0eb98fffffc2c
0000f2400000f2fa
f81f1475f00208fb
776c23115f3e1d0f
0c03aec94f021bac
7c0008ef1e001286
ff23f638fc070b66
1ff0fd6c3ff01333
03f8ed6b07f8eb20
0380f86e01c001a6
fe0008d10600fab3
787806e47c00fb1d
003c062c703812e0
c1ff01dfe0ff04bb
0000032003ff0fa8
ec07e8ea00000461
ffffeb97fc7fe7db
0182f1c09085f6db
fff9f82ee7e1f053
3f00ead63ff80d04
fc03ebe23c000003
ffff1621fcfbe929
004e136710fcfdac
8061edd90007fad7
0070fd43e0f111f6
00000c4b00000227
ff3f0be2e4030a98
7dfc18c03789f99f
e4185f775dac2bf6
fc0005c10c00f243
ffbf09f9fc070209
3ff80f183ff0ebe5
03f8142c07f80e5f
03c00ad301e000ed
0c00fe3c040000eb
f8380fa5fc00e732
f83fef53f01cee63
f3ff03d7f9ff166e
000cfa8c03ff1260
fc07ed6a000013cd
ffff15a5fc7708d8
01c2158f31cdfc68
07c0fa6a03c0ff00
0e00129407800553
fc03119a7c000553
fffff002ffff01e2
0024f15a307cf1bd
c073ffd600021821
81fc15cdc1fbf1ee
860ef9b6018cf59c
ffbffe14cc07ecb1
510bc595218ab0c0
5c3889201574ede5
f80016380000fa76
f803f9d0f803173c
03f8f97403f00494
03fc0a4803f80c5f
03eef9ad03fc18dd
0800121f0000084c
f81f0339f801feb7
f81fef68f81f0d93
fbffea23f9ff0580
03ccf1ea03ff0d2f
8803147a000606d3
f83beb55f803fb03
03ee0399fbfd16ba
03e0061e03e002ce
0000f1300200ecae
f80216477800176a
f9fb0caaf803f4d3
003efa7773fd163f
f9ffe817803f0fb8
83ff0178f3ff0b60
020707b203fff096
f8030d4200030158
af497824da484317
32fd7dcc5b811b4e
941c0511ce8a8eef
c2781568a5d2090a
0078093300780559
0000f55d0008f352
f9f30cf4c003075c
07f802defffb1192
01f8038d03f8f5e3
00000bb202080df2
fff3fec7ec03f72b
13f8088afffbff9c
0000014e0008f206
f8f9078efc7bfea7
0078f2f311f8f63d
010001bc0178f9ca
c601047b070a0b71
f803f4f3dc030ee8
f0030659f8030d9b
c383fdefc081081b
ef83feebe7830747
ff03fdc6fe03f9fa
fffb092bff830de8
07800b313ff8f7d1
3ff8ff663ff802a6
1ff8f98e3ff80095
bc9118f7c24ca649
f8d42ab2c92ca6fc
e0ffff3ea07ffb7f
000e07a8803f045b
f3ff00bee007f178
03fcf453e7ff06c4
02fcf23407fcf918
000006fe008c088b
fbf3fc598003f8de
2ffcf447fffffd57
00000d78000c047c
ff7ffac2ff33f8f7
09fc0793ffff0cf8
83ff0f9703fe0a3e
8f0ffb4d87ff09f2
fc0f100bbe070f05
f07f0b58f83ff0e4
81c3f81f804707ee
0600fd760000f834
7c00f57f6e00f037
fff102eefe01f72f
00800c267ff8f988
07f0fffb3fc0fc9b
0bf8fbff0ff00e25
fac786e7c7b05b38
91db87c9539aa413
c07ffbbc001ff8da
000f0b38c05ff88e
e0f30f7280070c2f
01f8f8a8c3fbfa6f
007cf1ef01fcf0f4
0004fbed007e077f
cf03f2b40003f772
5cf8ed96fff9f4e4
1006031d180c0a8e
efbff951e383fb5f
ffff051effff0acb
03fff26e3ffefb2a
00000df500c2f8fb
fc070e7b00000239
fc7ff6fbfc3f0f69
93ff019efbff0ce9
0000f58d82c1f647
fc00f13b80000ba7
f8f0f5fffc01f4b7
0000f403fbf8ed61
0020fed700e0fb07
63f8f73301f008d9
32c89bfcd34d7b29
063cb8215a72abc4
c1ffffdf803ff4f1
020f04c9c13f051d
fffff98fffff0e42
00fcf0549ff9f1c3
0038088f00f8057e
c38ffa98003cf99d
fff705bae787fa1c
bc780fe5be710595
31c6052d384c02be
8391071981c3047f
7ffc011a07100024
12fcfadf7ffe0e74
0000079e0060f330
e00018990000fa90
fc3ffc8dfc1f0dab
73ff04efffff0c39
020207ae03ff0800
d801f39f0000ef38
fc31f415fc030846
503cff2cfcf9fbbc
0010f32780780fe3
c3fc053901f0f367
b8bd805cd21e7d09
535831c7396d400d
c3fff085817fec41
039f0946839ffb98
ffff1304dfffee81
3efd04203ffffb7e
00fef85b11fe12f1
83dff8bb01de0489
0fc3f22287c70014
3c000d0f0e011486
f1fff52ef87efc1a
03c1f75b83e704e6
0ff00fb306000876
3efcf20cfff80f45
000effab007cf46e
c003fca38007f059
fc03ebfac403ffd0
fffdf783fffffe69
042cfa5707fcebb0
fa03053f0806012e
fe33056fff03083a
ff3dfcbdfffb061f
81fffea1807ffd77
87fff42e03ff0d63
bb91b2867828834e
d0c39d94719fc81d
9fff0de8bfff0447
07c6035d8fcff40b
0f11eed50780fc37
7f7cff887f3806d5
1fff02b47ffefe59
03e7f8f801ff156a
02c0ffa303e1eee1
0000f3150000e965
ffff07e3fffffbcd
03ee0172bffff258
0100057f0000fa0e
7e38fefffff8f22c
787f032f383c0382
8007fc13f0ef0ff4
f903f31a8003ea89
fffdf743fffbe9f2
000c07990ffcf8f7
f30708210104f71e
ff0309a1ff0304a3
ffbf0ff2ff1b00ec
83ff044f83ff09f5
07fff27c03fff64f
00f3fc11a5ef405a
7de32f919e103384
3fffede13ffff75a
1fe410161fecefd2
0e00feba0600ef47
7f98f0857f80f325
7ffff7b37ffc0203
03ff00953ffeec9c
0060f1d700f0f660
0000f2c80000f9d7
ffff0bf4ff9707c3
11fcf9fe7fffff32
000001250000fad4
c718058ec311f501
fe7f0ee47e1c0312
980f0a1bfeff0e5a
c10309120003f1d9
fff9fd51fff3f0a4
000005c90e38172c
ff87f36c7b8600df
be01f2568f8108dc
ff81ffcffc000779
bfff0243bfff008a
07f8f91f07fff5bd
e33a2052c7190a61
7f99262303a46ef8
3ff0feee3ff0f1e1
3ff803613ff8fddf
000008dd0000fcea
e380fb4ae000ebe0
7ff8129367d0f4fb
1ffeeece3ffc1171
1c3cf9981f7c0050
d78707a1118cf308
df710028df03f4a4
3dfc08a87ff80614
03e6faff01ecf3e1
83800aa68381f853
fe3f0dd4ce04f83e
782fff92fc7f07ab
e1c3ef653007f6f7
00f00a76c2e305e0
030806290118011f
cfc7004fe7ce0d0a
1c00f2c20e000ab8
ff80f75f7800002b
3ff8fa193ff80022
07f80bd907f8012d
a05c4bd30d43c8c6
d1d212c542682951
7f80052d3f80fd89
7f7809867ff00477
0000f6180000e8f1
c5c1fa3ec00003d5
0790f444c380ff46
7ffcfb4b6ff8fc80
3dbef6db3efce759
ffe70b44bbeff6db
2f01f90f03030738
7ffc05a7ff38f399
1efeff0e7ffe0a98
008111c308eff6d2
4200f5480000f69b
fc1cff72ee110c7a
f1e7f2c6f8eff21c
0330f25a837307d0
4fe4ff0b0788f2fc
9fe1072cdff7fe2d
3c00f3de1e000d29
f803fad4f800036f
1ff8f4bb3ff0fdff
07c00c2907f8ff9d
ebb3a4384b394e15
d10517a78621ff0a
3e00fb5b3f00f083
7fb8f6877e30068a
7ffe01357fbcf547
bdeff63efffffa75
00c0f80283c1f173
00000afd00c0f4e3
60080681000009b5
41c2026361e6fbb3
0000f6610000084f
fff8ee31ef900c39
3c7e05d6fffefeae
3064075f086cf839
0000071f0000f57b
fc1ff06bc6010cea
ffff0366ff7f0bfc
07bcfa9907bf0c29
fffffd8bdffffcfb
0f00fdf80fe0fc39
7c0003e71e00064b
ff2300d2fc070e86
1ff0fe4d3ff00e74
03e0f3fc07f8ef11
e115524729691704
b594f60ffb9c891f
7c00fa583e00fa0b
fc18ef91fc10f93f
77def83dfb9c0ab6
3dfbece17ffff3be
01e0f4d33bfdf7ef
000008c500600aed
c020f44a00000661
c3f8f991f3f7fb34
0000f3d20244f7f3
fdc0f1948800fbbf
3010f47b7a30fb3b
f9fff645783c03af
8007f57cf3ff0145
c801f01380010d7c
ffff02e6ffbfee04
07dc092bffff0e0f
07e0f88d03e0ef25
06000f0207e0fd66
fc0009ac0c0006be
ff9f0e98fc070934
3ff809b93ff0f126
03e00c1d07e8072f
fc564c8bbd635e60
28d190562c7db147
0000f01302000a81
f8010247f800f586
f000f9fcfbc1f45c
71f8fd510a100ff2
03fcf24b7bfcfdcd
001f0005023e00f7
f9fff3d6f81ff987
83fff52bfbff06b2
0006f20403fef3f8
f801fdbf0803fdb5
700006adfa100acb
f9fffdc5f81ef6c1
03ef0d28fbff006d
880100590003040f
f3f9fb5df9d3f718
03e0100103e8f77c
03f0077d03f000a3
0000ffb303e0f377
f800030b0000f8fc
f803f59af803f926
03f8fb6503f002f5
03fc061903f8056f
fffb092bff830de8
07800b313ff8f7d1
3ff8ff663ff802a6
1ff8f98e3ff80095
000009ac00880067
fe03f121e403f7d4
fc0bf6a6fe73ff36
f0030e943000fa95
c07bf823d073f4e5
00780a9d0078f89b
0070ff6b00780bc3
037802bb017a09c2
0f0000e4070802d8
ff03f1fcdf03f56f
dff9094dff7bf5e7
1ff808791ff8fa3f
1e000e051f0810f5
fe030d743c02119e
fffb0559ff83faba
1ef8f622dff9fb8b
390204b61c000919
c783ff3af383fdf9
29b6bf9765e46332
4cf482d38ee012e9
fff102eefe01f72f
00800c267ff8f988
07f0fffb3fc0fc9b
0bf8fbff0ff00e25
0000f2a600400b66
d801f9a8000002f9
ff0f06baf801f342
ff3ffb63ff3ff915
ff7f046dff3f061b
9cfff77fdfff0908
807f026f80ff0cdb
83fffada81ff0736
8f8ff67687bff1bb
ffbffdbfff8f0535
fffff647ffffff6d
3ff8f7dfbfff05ff
3e8e095e3f80ea70
ff8f0785ff87f2dd
fffb09a6fff7fae5
3e00f3c43ff00e8c
7fcefd873c00f513
9f81f8b2ffc705ef
34957be68bc263b6
5e1bdfd341e6a5a9
f8f0f5fffc01f4b7
0000f403fbf8ed61
0020fed700e0fb07
63f8f73301f008d9
0f2e11bf07fc049f
fe03f5448e0310b8
fc01fb64fc01f252
fc9ff0cafc8ff346
fffff333ff9f041a
3f7ff4daffff0849
203ff856247f0c47
c3ff128801ff0f55
0040001b00400882
0000fdf400400058
4000ef9c0000f26f
704004364000fc86
0000f585400003de
6003f02d40000e15
7fc1fe0f738108cc
3f000e437f80069f
ffff019a7f80ff6c
3f800d12ffff0537
87a7410295fd443e
05a6a2099de4ef6d
fc31f415fc030846
503cff2cfcf9fbbc
0010f32780780fe3
c3fc053901f0f367
008ef16603fc0db6
7c07f44200070eb8
fe03fe54fe07ec70
f800f7a3fc01eb81
5040efa3700016a2
0018eee24110f7ea
ef3ff82e473c05b6
fffff7a7ffff0a9a
002004b900200c70
80e00f69c06003f6
8000ee5e80200112
e020fc6bc000eb3a
c000068fc02000b9
c10015e3c000f3d5
ffc005acefc0faca
10000f12080009ef
ffc3082d7f00ef37
3f8003577fc1092a
08c1053a334aa195
34519178a025f964
fe33056fff03083a
ff3dfcbdfffb061f
81fffea1807ffd77
87fff42e03ff0d63
00000ade00601154
400004670000ee24
fe03f020e001f696
fe23033bfe03f9a4
fd21f95dfe23fd6f
ff980074fff000cc
9f9e081d8f980f17
fffff318fffff64e
007ef7e8003c1038
807ffb6fc07ff983
000f0656803f0096
e03f0bcac03f02f2
c03f1825c03ffaa4
c3cff7e8c18ff02f
8ce10df2c6e7f5ef
3100f82f180008a3
ffc0fb4be780f46a
3f800cf57c00f829
f031bd70686743e6
c81b0976255db3a3
ff0309a1ff0304a3
ffbf0ff2ff1b00ec
83ff044f83ff09f5
07fff27c03fff64f
006ce7b0007ce7b0
800316f68006fb46
e201f520c00305e9
fe0f09f9fe01f9e2
ff9f06f8ff1feb38
ffefefa1ffffefa1
1f8100231f80f77e
7df8f53f7ef00374
007e1876107c1413
807ffebe807ffa51
801ffce9803ffce9
c03f044bc03f0583
e3ff01e4e17feec0
87e7f8c187ff0a58
0000f2f90623eb97
7386f6c7790c0ef6
8c010a4fc6430936
7880f899180000fc
594d3db26f6ffc7e
a2e4db757c1c60fe
be01f2568f8108dc
ff81ffcffc000779
bfff0243bfff008a
07f8f91f07fff5bd
147e0abf0b7c1264
900ffca48c7f007c
8203f76e8187f1c8
ff01e7c0c6010d2d
ffc1fa1fff00f8d6
3fe0083cfff0f7bd
1c000ade0e8006cd
7838086f78300317
703ee84c787c0e38
c03f02ca803f032a
c01f076bc03f09e5
c71ff256c01f0aac
fffff88fffff02d4
07ff07a19fff0b5d
000002260000fe1c
e7ef07e3fbfff4d1
0c000c098f23f64f
f800fdb87c000945
65997ee23453117a
76c068dc979e5f2d
1c00f2c20e000ab8
ff80f75f7800002b
3ff8fa193ff80022
07f80bd907f8012d
3f3e190d0ffc028d
ff7f10269f3ff626
9fc71079ffeff47d
9d81ed321601e9eb
ffc1fc6eff80f984
3fe0071cffe0ea6d
1800043e0c00f67f
f0180a017800fdb8
f03eef26f83d0c92
f83f05caf83ff0f5
83ff072ef1ff0e26
879f1400839ff001
ffff01c4dffff9bf
1078fc8d3ff8f4cf
0104fcdc0008feab
efff055cfffffab6
0c00f0c30e00ffad
f8bf03f8fc07f131
69ad261ffd0ed910
77bafa29546a7314
3c00f3de1e000d29
f803fad4f800036f
1ff8f4bb3ff0fdff
07c00c2907f8ff9d
0f80f7780ffc18dc
ffff0eb63f9af28d
3eeff721fffff37d
000006b83000f3c8
61c0f40ee0c1045a
07e0f12703f0086a
38000e950400fb1e
f3070065f8030cef
ff1ff5e2ff1f0412
ffbffa28ff1ffb7d
bfff09f6ffff12c4
1fc3eef11fcf02c3
13f0ffad19c1f60a
2638063c2378f7c6
5dd60b060c0c0d8d
83f1f469dffffd0d
0000f5310000f89b
f81f0d46f002040c
bea01e941fab0c87
fcaca664cd26cbf5
7c0003e71e00064b
ff2300d2fc070e86
1ff0fe4d3ff00e74
03e0f3fc07f8ef11
0380fc8f01c00177
7e0006e20600fc64
786805257c00fdfe
000003ad70000fe1
41e0f3aee0e3030c
0000026103f0074a
7c06f0db000003d2
ff87f138fc0ff03c
ff870e3eff8fff95
ff9ffaffff83f582
7fff1224ffffed06
3f600c553fec05f6
1000fb043840086b
409814b200b8ff0d
e0f7f8afc0ee0b78
0070fe14a0f30bf7
000006ac00000168
ff3f0863e4030589
35e56538199fdd3e
e68e57cec803d32c
fc0009ac0c0006be
ff9f0e98fc070934
3ff809b93ff0f126
03e00c1d07e8072f
03c007c401e0000e
0c00ff7d0400008c
f8380a76fc00ed13
f83ff404f01cf394
f3ff02d8f9ff0cdf
0008fc0d03fd0f21
fc06f44b00000a5e
ffc71006fc4705b9
03c0026f31c1fdc9
07c0fd3b03c0ff61
0e000c35078003d4
7c20ff547c0003c4
fffef4037ffc0193
0000f7fbb07cf96e
4072ffc700001252
01fc0bfe41fbf99f
860efc57018cfbcd
ffbffee5cc07f1c2
047542c06022cfb4
9c9bc218a0f4c1a7
f800030b0000f8fc
f803f59af803f926
03f8fb6503f002f5
03fc061903f8056f
03eefcfe03fc0afe
0800083f0000040d
f81f019af801fee8
f81ff519f81f0974
fbffef94f9ff0431
03ccf88b03ff061f
88030a8b000604b4
f9e3ef14f803fc34
03e0021afbe10e4b
03e0028f03e000ff
0000f4910200f7af
f8000ea878000c1b
f9fe07bbf81cf6a4
003ffc7873ff0a7f
f9fff3c8803f0889
83ff00a9fbff0871
0207054303fff657
f8030963000300c9
4459f7ef5c4e7b19
bca18e8d1597411f
a4175b1d3360e377
7bfc03e3490e539f
007806540078019a
0000fb8e0008f803
f9f30875c003037d
03f8015ffffb0d13
01f8025e01f8f8d4
000008c3020809e3
fff3ff78fc03fc1c
03f803dbfffb005d
0802013f0000f8b7
f8f9028ffc73ff48
0078f7d401f8fb9e
0000009d0078fcdb
c003030c00000912
e003f814c0030a99
e00303aaf003080c
f083ff6fc08304dc
ff03ffacf30304e8
ff03fec7ff03fcfb
fffb058cfff30979
078008a23ff8fa02
3ff8ffd73ff80207
1ff8fd7f3ff800b6
192d922a5c16aca2
95c25ea576faf8c0
e0ffffefa0fffe9f
800f05d9803f02cc
f3ff005fe807f7a9
07fcf734e7ff04d5
00fcf6c500fcfbf9
0000034f000c04cc
e3f3fd4ac003fd1f
07fcf8a8effffe78
100209390804020d
fffffc03ff3ffb48
00fc0574ffff0869
81ff0b1801fe04ff
800ffd4e837f0773
f80f099c8007ffaa
d04f07d9f83ff585
8001fb4f804702cf
4200feb70000fb05
fc01f8fcde01fb0b
fff100fffe01fc3f
008008977ff8fb99
27f0ff8c3fc0fddc
0378fe0f0ff809d6
be7e461281f4281e
0162a4f051f9307c
c07ffe4d007ffa8b
000f0649001ffb9f
f1f30be3c007060f
077cf4b5c3f9fd4f
007cf9ff0c7cf4b5
0000fd9e006e039f
c1f315698003f9f3
04fcf1c7c6f9f7b5
3002022e00040819
efbffaa2e793fdbf
7fff035fffff063c
003ff7ef39fefd6b
461f0b9403bffbbe
fe7ff3d5ce0f079c
b02ffeeefc7f09da
f7ef057f802ff8fe
8200fa6ee7e7fc9c
fc00f71c80000838
fdf0f95ffc00f868
0000f6c4fbf8f192
0020ffa800e0fd48
03f8fc4f01f0066a
d5efa9995a55e972
73608a208b8ad680
c1ff007f803ff782
0007030ac13f02be
fffffdafffff0a93
07b8f3759ff9f654
7f3e02f90e3cf5bf
ffffff9bffbfff9b
9ff703bbfffffb78
000004d982790474
6186029e000cf196
8791040ac3c3021f
7ffc005b0f180065
17fefd5f7ffe0a25
800c00dc00fefbbf
e407fdf40002fbe1
f81ffe4efc3f07bc
c37f032f71df0928
0207040f81ef06a1
cc01f8bf0001f4a9
fc71f7b6fc01f7b8
003cff1dfcf9fe0d
0030f67880780b54
c3fc02ea01f8f6a8
45785d7451d2494c
e9b527045299f191
c3fff596817ff0a2
030f0687839ffdb9
ffff0c85dffff2a2
001006fd3ffffdff
611efa7e001008dc
e7fffd56e39ffb59
3fff11707fff020b
1c08073f1e3b0ff5
f1fffb8ff87ffdbb
0381fb0c83e302f7
7fb00c74060005e7
7efcf8cdfffc0bb6
0001fa81187ef97f
c000fdb40000100a
fc6ff13bec09ffc1
93f30631fbfffefa
0facfc0806f8ef81
ff03037f0800f419
ff33032fff0305db
bf3cfe8effff02df
81ffff4281ff07e6
87fffa9f83ff0ac4
b8e6062df01dc87f
34f47bf83f77441b
9fff08e9bfff0248
0384022e8fcff9fc
ef7104760782fdc8
0000091e7f780985
c00003d40000f617
c780ff45c3c1fa3d
7ff8fc800ff0f443
3e1cf6da3f1c01c1
ffff0624fffffd8e
03c000e39ffff759
078003cf0000fdaf
7e38ffdffff0f88d
78fe01ef383c02a3
8003fcd4d087fcc4
ff3ffd2ac003f2aa
fffff9c4ffffee33
1f5e06d80e7cfb88
370306c20104fb9f
ff130772ff030304
ffbf0bb3ff1b002d
83ff017f9fff019b
07fff82d07fffbde
004622bab172e16b
28c8e60b2ac8fdb2
3ffff2423ffffafb
03c4fca81fecf493
0e30ff3b0600f598
7fbcf5467fb8f686
fffffa747ffe0134
83c0f172bfe705b9
0000ef0600c0f801
4000f7690000fb48
ffff0835ffff04e4
11ecfd7f3fffff83
010000d60000fbe5
4610039fc300f772
ffff0b657e3c0233
1007063cfeff089b
f383f4760003f83a
fffdfde2ffff0365
0100040a08200f4d
ff82f81dffc5011e
fe00f5c7bf8104ed
ff80fcfffc0004fa
3fff01d4bfff004b
07f8fd4f07fefa4e
37e6aceec9cfdda8
7af5a095b1c16876
3ff0ff8f3ff0f562
3ffc02e23ff8feff
001005ee0000fe0b
e39c0ab5e118ef31
7ffff3bd675ef83c
1fe1f47d3fff0e22
1820fa181f600031
df8006221100f619
dff1ffe9df00f855
3dfc05a97ff80465
01e2fe2f03ecf732
020008778381fad4
fe3f0965fe00fc0f
780fffc3fc7f034c
e3c3f4c63007fab8
00e006d7c2f104e1
0308033a0110000f
cfc2002fe7cd078b
1c00f6431e000a5a
ff80fb1f7800006c
3ff8fcaa3ff80063
07f806ea07f8016e
f92d05f2a230cb81
ced80e358445a185
7f9002fe3f80fe5a
7ffcff877ff80298
0000f9e90000ed62
c7c1fcefc0810286
0ff0f6d5c780ff97
3ffcfcac7ff8fd11
39befb0c3efcf25a
ffe707d5bbeffb3c
2f01fdcf87030489
7ffc03e8ffb8f8aa
1cfe001f3ffe0759
00000d2408cff953
e200f9490000fb1c
fc0cffd3ec19079b
f1e7f7d7f8eff9ed
0330f87b83710601
4fe4ff8c0f8cf8ad
9fe003dddfe3ff2e
3c00f9cf3e00094a
f801fc25f800012f
1ff8f98c3ff0ffcf
03b0fa5d07f8ffce
e2544ef60f0f0ac1
35534357584024c7
7e00fdcc3f00f494
7fb8f9d87f3003bb
7ffe00e67ffcf908
bfeffb6fbffffc26
00c0fa1301c0f454
0000067e0040f7a4
604c053200000776
01c3019461e6fd14
0400f892000003ef
fff8f282ff9006ca
347c04277ffefeef
0004f97c006efb9a
c00104ff0000f9ec
ff1ff7ccc401087b
ffff02e7ffff07ed
07bcfd0a07b9077a
fffffedcdffffeec
0f00ff090fc0fe0a
7c0002981c0003ec
ff030083fc070aa7
1ff8f82c3ff00aa5
03d8057a07f8f242
1d682dc4b671fc02
8889c0b352e13980
7c00fc693e00fbcc
fd98f2e2fc10fd3f
7fdefb8eff9c06d7
31ebf1027ffffa3f
0060f6e403e1f913
000005d60060051e
f064f7bb800004d2
83f8fb22c3f6fc55
0000f7230000f822
fc40f585c800fe6f
3030f9bc7820fd6c
f9fff986783e026f
8007fb3df3ff0146
cc03f4048001077d
ffff01f7ffff0197
07d4054c3fff064f
07e0fcae03e0f4a6
0e000ab707e0fe47
fc00055d3c00f2c1
ff830023fc070655
3ff805fa3ff0f537
03e0060e07f8f192
8da0e35ba659e848
dc32f6f35093fefc
7800fb3f0000e8f0
f8010158f800f927
7000fd2dfbc0fa6d
71f8fdf20a300ba3
03fef91c7bfcfede
801ffff6023e0078
f9fff817f83ffc48
83fffbbcf3ff04d3
0002f5c503eef9a9
f801ff0f8803fea6
f01803aefa10052c
f9fffe46f81ef942
03cf06f9fbff002e
8801002a0003016f
f3f8fd9efbd1fa29
03e00c6203e8fbcd
03f0036e03f00024
0000ff9403c0f728
f802015c0800fb2d
f803f99bf803fb47
03f8fcd603f001c6
03fc033a03f8024f
fffb058cfff30979
078008a23ff8fa02
3ff8ffd73ff80207
1ff8fd7f3ff800b6
0000068d00880098
fe03f492fc03fac5
fc03f967fc03ff65
f0730ae5f80116a1
0078eee1d07bf8f6
007804ae0078fcbc
0070ffcc00780854
0378014c017a06f3
0f000095070801b9
ff03fa5ddf03fcaf
dff9047eff7bf9f8
1f7804ca1ff8fe0f
1e0008961f080ab6
fe0308e5fe030b6f
fffb030aff83fd4b
1ef8f953dff9fdac
398203071800053a
c781ffcbf383ff6a
ad13ba06e31e5c48
ce1533045ef48921
fff100fffe01fc3f
008008977ff8fb99
27f0ff8c3fc0fddc
0378fe0f0ff809d6
0000f61700000add
d801fc6940000466
ff0f03bbf801f6c3
ff3ffcf4ff3ffbc6
ff7f031eff3f03dc
9cfffd0fdfff0569
807f015f807f07ac
83fffd3b81ff0507
8f8ffa5787bff94c
ffbfff1fff8f02e6
fffff968ffffffae
3fb8faffbfff020f
fe8f04af3f8cee91
ffcf0566ff8ff9be
bffb05f7fff7fcc6
1e00f7353f400a4d
7ffefe983d00f7c4
1f80fa93ffff023f
dcb171e5415ae796
aab434c9fe216ebf
fdf0f95ffc00f868
0000f6c4fbf8f192
0020ffa800e0fd48
03f8fc4f01f0066a
0f0608af07ec032f
fe03f8759e030a59
fc81fd15fc01f573
fc9ff71bfc8ff797
fffff624ffbf01db
3b7ffa1bffff047a
203ffad7207f07b8
c3ff0b2981ff0407
0040007c004006a3
0000fee500400089
4000f7ad0000fa2f
604003076040fdf7
0000f8d6000002cf
6001f87e400009e6
7fe1feaf7f8105ad
3f0009f47f80040f
ffff00ebff84ffdd
1f8009d3ffff02e8
badce7711d371446
613de87e0f17ebdc
fc71f7b6fc01f7b8
003cff1dfcf9fe0d
0030f67880780b54
c3fc02ea01f8f6a8
008ef6e701fc0927
fc07f6a320070989
fe43ff45fe07f091
3000fa94fc01f062
5040f4f4500010f3
0018f3534110fc6b
ef3ffcdf473e0387
fffffad8ffff075b
0060027a002009a1
8060095ac0600247
8000f63f80000073
e020fdccc020f2bb
c000027fc020006a
c38110b4c000f766
ffc0026defc0fd8b
380004ad180004df
ffe3047e7f80f468
1f8002287fc0052b
cecbec38b3a26e84
7933ac2367533e98
ff33032fff0305db
bf3cfe8effff02df
81ffff4281ff07e6
87fffa9f83ff0ac4
000005df00400b65
400003280000f2e5
f803f341f801f323
ff23021cff03fb45
ff20fc3eff23ff0f
ffd80065fff0008d
9f9e034e9f9c0a08
fffff6e9fffff9ef
007efb59003c0a29
807ffe8fc17ffb74
801f0527803f00e7
f83f07abd83f02c3
df3f05fed93ffc35
dfc7fa49df8ff74f
1c01f0c2dee3facf
7100fbef38000664
ffc0fd4ce780f9ab
3f8008c67f80fbdd
663eddddcba7572c
5cf563107c0201e2
ff130772ff030304
ffbf0bb3ff1b002d
83ff017f9fff019b
07fff82d07fffbde
0fee11be07fc049e
be03f5438f0610b7
fc01f251fe01f543
fc8ff345fc09edb2
ff9f04a9fc9ff0c9
ffeff322fffff2f2
2f8100040782faff
7ff8faef7ef00255
01fe1177107c0e54
87ff077f83fffb52
bf1f11d18fbff4a2
ffbf0385ffbf006f
ffff07aeffffff9f
bfe7fa02bfff07a9
1c00038e1e01f158
f386fa2879040987
8c0103ffc60305a7
7800fa7a7800006d
340ff8addc6ef530
febb7fb37d320693
fe00f5c7bf8104ed
ff80fcfffc0004fa
3fff01d4bfff004b
07f8fd4f07fefa4e
009ef1650bfc0e45
6007f441000f0eb7
fe07ec70fe07f441
fc01eb80fc03f8f5
700016a1f800f7a2
43c0f7e941c0efa2
0c00055f060003ce
783803cf783001d8
71fef17d787c0849
07df095783fffad2
3f86f3c20f8c03e4
ff87fccf7f871270
7fc3fbaf7fc702a5
3ee00ab53fe0087c
200001773800ff3d
f7e705d4fffff762
1c0007ca0e03facf
f820fe59fc000616
64fdeacc389d2da5
7e6e7b1b93cd713c
1c00f6431e000a5a
ff80fb1f7800006c
3ff8fcaa3ff80063
07f806ea07f8016e
00000add07601153
000004660000ee23
f001f695d0000466
ff03eb41ff03f020
ff23fd6eff23033a
fff800cbfff1fa4e
1800019f0c00fb6f
f0180762f800fe59
fbfef317f93d0963
0040f7e7dffff497
00400b640040fd1d
0040fe45004007bc
000012510000f7fa
60000a4c4000ffc6
0000fdcd4000ff4c
efff026dfffffcf7
1c00f4540e00003e
f8bf01d9fc07f502
d4ce5990afb83404
6903adda7bdca431
3c00f9cf3e00094a
f801fc25f800012f
1ff8f98c3ff0ffcf
03b0fa5d07f8ffce
7ffc0d2e0ffc0dad
be0706a1bf2ef837
f8810de2bc0316f5
f883035df881f520
f79feb37f99fef93
ffffefa0efff06f7
380009c60000fccf
f3070066f80705ff
fffff823ff9f0363
0020f490fffffe3f
c060069400200493
806006bcc06003ca
8000fefc8020fd65
c03001d8c0200fb3
c006fe2cc00c07de
c0e1f85adffbfeae
0000f7b20000fc4c
f81f0837f803020d
3c9dcf7d64a59773
11cbe3a7e16849dd
7c0002981c0003ec
ff030083fc070aa7
1ff8f82c3ff00aa5
03d8057a07f8f242
039cfe4f03d80108
7e0f0583060efd85
f8470885fc4f032b
0041019eb001f6e9
01c0f7ff40c001db
0000024203f003db
7c06f82c00000293
ff87f709fc8ff7cd
fff7080fffc7ff76
07bc03b53ff8fe9a
de7f0dc50f7ef055
b87f073cbc7f05e7
801fffd9903f0aab
c03f11d1c03f07ca
e0f7fd6fc0ef06a9
8061fe9580f30768
0000032d000000f9
ff3f0584ec0302fa
97e5ec642f63237c
178ca2517fb30cbf
fc00055d3c00f2c1
ff830023fc070655
3ff805fa3ff0f537
03e0060e07f8f192
03c0055503e0ffbf
0c00003e0400004d
f82707b5fc00f1e4
f827f795f0230c92
c3e1f70ff9ff06ef
0000017203f002bb
fc06f8fc0004052f
ffc70a87fe4f036a
03f0017f31c1fefa
07fcfe6c03f8024f
0e1f0946079e02e5
fc3ff965fc3f0df3
fffff764ffff0194
801f060a807ffe89
c077ff98800f0ed3
01fd06ef407bfc9f
8607fdb8000efdee
ffbfff66fc07f4f3
caadb1e30dd3f2ab
afb7e04b6b7b6f26
f802015c0800fb2d
f803f99bf803fb47
03f8fcd603f001c6
03fc033a03f8024f
03ecfe1f03fc051f
0800036f0000019e
f81f00abf801ff09
f83ff6d5f81f0645
f3ff0119fbff0312
020cfcce03ff026f
f803069c00060315
f9e3f495f803fd35
03f000dbfbe106ac
03c000bf03f8000f
0000f7420200fc1f
f81f0a597800067c
fbff045cf83ff935
003ffe19723f04ef
f9fffa69883f04aa
83ff003afbff05f2
000703a483dff978
f80306648803005a
cf9ae8a031c99d13
dd973f386a89aa33
8187877b4c36885f
c09581fa40291e38
0078fa3400780315
0002025e0000ff0f
fffb08a4f8030706
03f8fb75c7f9017f
008807c401f8018f
cc03fe5d000005e4
fffb003efc03ffe9
0208fc18f7f9ff9a
fc03ffd9000001af
f0f9fd8dfcfb01bf
0078fecc0078fb65
000a06930000004e
c003066a0000020d
f003047dc003faa5
c081027de003023b
f1830359c083003f
ff03fedcf783ffdd
ff83070aff03ff98
fff902dffffb023d
078007d817f8feaa
3ff800d73ff80048
01f809261ff8ff4f
9e2dc9bbcfa8c7bd
739bfa1542168068
81bf021d80ffffdf
c407fada800f035a
f7ff0366f9f7ff8f
04fcfd2aa7fdf935
00cc028d00fcfa46
000208db000001bf
e7fbfec9e103fe59
040c008ee7fdfd55
ff03fc590800ff3f
ffff056aff7ffd04
01fe01af19fc03e5
81ff05e481ff0639
840fffcb823fff2f
f83ff946c807064d
c04700fff07f07eb
0000fd268043fddf
4e00fd2c0000ff38
fe01fedf7c00fbdd
7ff8fceafff1ffef
0780ff3d13f8f543
3ff0fec83fc000a8
01480b640bf8ffaf
cc0413578e41400e
70e6af5bd6e4c933
01fffdff807ffe2e
0407033f020f035a
f1fbff0fc847037b
067cf76603f9fdef
107e01cf087cfccf
0002f6160004fe6f
c3fbf9b6c08303d3
040c055ac6f90435
f183ff5f0804f777
ffff02bdefbbfbb3
3ffffefcffff01cf
019ffdbf11ff0639
460f041d031f08a5
fcff056bfe1ff6a6
9027fb7ff83f05cd
ffeff9c3f3ef033f
800004998d83fd4d
fc00fb29b400fa3d
f9f8f4e3fc40fbd9
0000fe8920f805c8
00f0045b00600059
03fc072803f8fe0f
55ba81943ffc48f4
3fc3a13e9ee41e5e
81fff51380ffffcf
0002f8d3822f019b
fffbf603fffffecf
0638f9ef93f8f666
ffbfffcc0e3eff3a
fffffd39ffffffcc
83fb0335bffffa73
0000ef050038030a
e1c300df4046014f
071000968381032b
7ffe06a66f7cffdc
16fefddf3ffeff3f
0000fd12009c008d
fc3703dd8007feb5
781f06d9fc1fff5f
837f05a2f1ff011b
0203f86a014701bf
fc01fa690001f9ca
fcf9fedefc01fa47
0020fd2978f8ffdc
0070fec98070f929
03fc05c803fc01bb
689a90fc09593695
d5205cb0bab11608
83fffeda83fff8b7
0000f733039f0478
ffffff0fffff07e6
0000034e3fff02e1
e11ffcda001c05ed
6fff010ce7dffdd7
1fff0cd63fff0e01
1800fa171e3904ef
f3e70248f9fffe6f
070003e883c1fc6d
fff807970f00000f
3cfcfc0f7ffcfc6e
000008fb086eff7b
c40100220000fe75
f9efff2bfc0df57c
03b1f1b0f3f70582
dd8e062706a8fd99
ff03033cf802f72d
feff010fff13029f
103c07a5fcfdff5d
83ff07d581ffffc3
87fd04bf87fffe1f
42d90f8ebe732a7a
004dd40250bc8a3c
9ffffd9cbfff04ca
0304fe990fcff553
ff7907060782fe99
0000f9587f78ff86
c18102850000f9e8
cff0f6e4c781ff76
3ffcfcab7ff8fd11
3816fb0b3f1cfa9b
ffff06a6ffff0505
0000fe6f03ff0034
efc0fb5e0000fe86
3c3801d4fe78ff4f
70eefd83387c01bf
8003f85b8007fd85
fffff284c803fcab
0ffdfce9fffffbf5
1d0efd3f0f5c0459
7f0301d50b0405e1
fe33005eff0305a3
7f3f012cff7f0894
87fffdcf83ff002f
07fd022f07fffbde
b2a61471252c6b3c
54ed848abf2d870d
3ffcf7743ffff5b3
0384f8991fec010f
cfb1f8850602ff6c
7ffcf9077fb8f9d7
bffffc257ffe00e5
00c0f9a283c1f4d3
0000fd290040f7a3
6004053100000775
ffffff34ffff0556
0000fc963bfc005a
c100f9f300000057
6e1001f4c700029f
feff052cfe3e08c6
0003fb2bf84f036d
ffff01e68003fd39
0fecfb79fffffae5
0000f50a0220032b
ff820105ffc7fb4e
fe00032bbe01f8e8
ffbefffcfc18037f
07fffc9fbfff00f5
04d8010707f8ff7f
62b904655556ed2d
5d490b30c0668541
3ff0ffff3ff0ff9f
1cec02d73ff80263
0010f1f30000009f
679cfacde19807f6
3fff0a936ffef84e
1fe000421fe1faae
1900f99a1d60fbc9
ff84fa7697800493
dff90306df02040a
13fcf9637ffc042a
81c3fc0503e6ff2f
06000aa5838105d8
fe7f014dfe1e0656
3007fc99fc7f0012
e2e30432a087f6c5
00e0084ec0710562
0300f9df0110015b
ce000ab6c7c4001f
7c0004391c00f8d4
ff810022fc00025f
1ff8018f3ff8fe6b
07f8fcef07f803cb
0c3b1566188e69f7
a760220078eb2dc8
7fb001b93f80013f
7ffcf7577f780984
000003d30000fc1a
c380ffb8c181fa3c
4ff8fd8247b0f906
3ffcf7bb7ffcfded
399ffcad3dbefd8d
ffe703b6ffef05c6
3ff102860f03ff3f
3ffc04cafff802d9
18fffb241efe008f
0000fded00c30a55
e611054c0000febd
f80ffc4efc1dffb4
c37304a2f1e7fb18
0778ff4b0331fbfc
0fe401cf4fec000d
9e01056b9fe301fe
f800004f3c00fccf
ff8301a4f801fd76
07f800af3ff8ffb4
07b002eb07f8feaf
4f9e653349682345
3e2f90d9d881f58b
7e00fedd3e00febd
7fb8f5457fb0fbf9
7ffffa737ffe00b7
83c1f6d5bffffdef
00c0f80001c0fbb4
000005b7000003ef
60cefdf54000f768
0080017f41e20175
6f00048b0000fa93
7ffcfedfffd8f593
187cfd2b3c7c0288
0000fbcd006a09e5
c001052c0000025f
ff7f038eec19ff54
97bf05cbffff0288
9fbfff3d0799fdeb
fffffddfffffff9d
0e0008080fc0ffea
fc0307683c00fb3f
ff830144ff030074
07f8f5c33ff0fdef
01d800a907f8fd9f
99528b814639c745
959a8cbe56dc135a
7c00fecf3e00fd6a
ff980448fc10f593
7ffefc8f7f9cfd8f
3bff0e213dfff3bc
0060020f01e0f8a5
00000467002003b7
f1e6fd05c020fa6c
03c0f933c3f2fc43
0000f9a60000f924
7e20fecdfc00f956
783c017f7030fcdd
f1ff0167f87ffbb7
8003039e81cffd3e
ffbf0098800101ef
ffff036fffff00d8
07d0f7d70fdc02ed
07e0fee807e0fedf
0c00012d0780fe9a
fc0704167c000079
ff83fd0cff87ffe4
07f8f5333ff8035b
01e0ffef03f8f423
c98e0c8724c44434
d253fecec0515cc9
7800fb980000ed61
fa00fd1ef80100c9
08000894f000febe
7bfcff7f71f0fe63
03fe003903fcfc4d
881ffd29003effc7
fbff0354f9fffb58
03fffcda83fffd9d
0003fee703c6f7b6
f80002ad8801ff3f
f81efac3f010018f
fbffff8ff83ffe57
0207006f83ff042a
f9c3fbba0003ffbb
03e8fe1efbf1fe1f
03e0f7b703e008f3
03f0f95903f0014f
0000fd2e0200ff65
f803fcb87800ff99
f801f5f6f803fc2c
03f800cf03f0fdb7
03fc020f03f8018b
fff902dffffb023d
078007d817f8feaa
3ff800d73ff80048
01f809261ff8ff4f
20020988000004ae
fe03ffd6fe03f753
f80110d2fc0bfbe8
d073fb87f0030846
0078fe4dc07bf262
007805c5007801ff
007a05340070001d
0308010a017800dd
cf03feef07000086
ff73fc99ff03fdde
1ff8ffbfdffb02df
1f7806a71ff802eb
1e0206bf1f000557
ff03feacfe030586
dff9ff0dfffb01bb
1c08027b1ef8fb84
f383ffcb380001a8
cf810000e7fbffec
88e624bdc9c86dbb
b4e551f6a2b6a684
7ff8fceafff1ffef
0780ff3d13f8f543
3ff0fec83fc000a8
01480b640bf8ffaf
0000027e0000f8f8
f801f954d801fdda
ff0ffd37fe0b01ac
ff3f02ddff3ffe15
ffff03cbff7f026f
84ff04cd9effff1f
807f0438807f00bf
83bffc6d81fffecc
cf8f01c7878ffc58
ffffffbfffbfff8f
bfff006ffffffb89
3fb8fdbf3ffcfd2f
fe8ffd8f3e8e020f
fff7fe37ff8f03d7
bff1067cfffb0378
1c00fa453f0008c5
ffff008f7f06ff27
0f800000dfc1fbc4
a51a52a87f5e78af
bbb6acd24471ed68
f9f8f4e3fc40fbd9
0000fe8920f805c8
00f0045b00600059
03fc072803f8fe0f
8e0206ea07ee11bd
fc01f814be03f542
fc87fa58fc01f250
ff9f04a8fc9ffa7c
fdff022bfffff875
307f0459bfff02ba
203ffedf207ffc08
c3fffc9c81ff0218
004000aa004000fd
0000fdff0000ff96
4000ff284000fc5e
6000028f60400208
400006370000fba7
6101040c6000fc8f
7fe001bf7fc1feff
3f00043e3f000745
ffff0179fffe009c
07800000bfe107a4
64277a153cfdc86e
fe5e3046761ccd3c
fcf9fedefc01fa47
0020fd2978f8ffdc
0070fec98070f929
03fc05c803fc01bb
0006072a008efa38
fe07f3826407f440
fc01f3b3fe03ff76
700016a0f800f7a1
4050fddc5040f875
0018fcbb0018f6d4
fe3f059c473ffe4f
ffff065afffffd59
0060ff3d0020010b
80600014c060054b
8000f6bc8000fa9f
c020fffbe020fe8d
c000fa07c00000af
e780fe7cc1010c05
ffc0016effc0010e
3f00f7491800025e
7ff103acffc2031f
100000003fe00159
8b5e5b1e7c47794a
143b0787eb19efcd
feff010fff13029f
103c07a5fcfdff5d
83ff07d581ffffc3
87fd04bf87fffe1f
0000f6860000030f
d801fc68400001f9
fc03fdb6f803f622
ff23ff8fff23010d
ff20006eff21fe3f
df9c0629ffd80056
df0ffd2f9f9c016f
fffffb39fffff98a
017efcb5007cfd5a
803f00a8817fffcf
803f01f4801f02d8
d83ffda6d83f044c
df9ffc2fdf3f02ff
dfc7fd1fdfcffc8a
1c00f4539ee30675
7380fbcc380007fb
fe70fd0cff80fe7d
382000007c780a4c
b82ac782b9ed232f
2b0b4f5da0e36cb8
fe33005eff0305a3
7f3f012cff7f0894
87fffdcf83ff002f
07fd022f07fffbde
0f6e08ae07fc032e
be03f8749e030a58
fc01f1f3fc01f4f2
fc9ff6aafc8ff7b6
ffbf01dafc9ff71a
ffe70479fffff623
0f81017d07830025
fff9f80a7ef0fdaf
01fefc1a007c052a
87bff7a383ff03af
ff3f007f8f3f0e62
ffbfffbfffbf0286
ffff042affff030f
3fe3ff98bfeffb63
3c0003bf1e0001bf
f68204487bc4fb99
5c00008e8401020f
f83c00007818fccb
f52b6acc09026a02
9fa2b9fd0d0bfb02
fe00032bbe01f8e8
ffbefffcfc18037f
07fffc9fbfff00f5
04d8010707f8ff7f
008ef6e609fc0926
fc07f6a220070988
fe03fb56fe07f001
f801f963fc43ff44
500010f23000fa93
43e0fc6a41e0fafa
0c00ff83040002df
7c38057a7a3001af
71fe0b18787c0a65
079e02a583fffbb3
7f870dd10f84f683
7f870196ff87fe3f
7fc1049d7fc3fe4f
3cc0ffee3fe00696
2000015d200000f8
ffe3fd8affef0445
1c0004de0e01052b
f81f0000f800feca
3b934450ff081864
2dbf6e8bc2bec826
7c0004391c00f8d4
ff810022fc00025f
1ff8018f3ff8fe6b
07f8fcef07f803cb
0000f27406400b64
50000307000002f7
fe01f3d2d001f976
ff2301bbff03eff2
ff23ff0eff23fe9f
bff8008cfff000cc
180001df1c00012f
e01800fff0100573
fbfeffeff9fdf6f8
0000ff0e87fffb13
4040050d00400805
0000fbcb0040ff16
0000002700000ea2
6040ffed6000051d
0000039a0000fefe
ef81049be7ff011e
7c02f6f30c00f785
f8bf0000f807010a
237bd8c65bc42776
4a714d7a40378e0f
f800004f3c00fccf
ff8301a4f801fd76
07f800af3ff8ffb4
07b002eb07f8feaf
7fee11bd0ffc0836
bc031016be260562
fc01f250f8830ab3
f98ff3c4f881019e
e79f04d8f38ff1d8
fffff2f1fffff2f1
3802ff8f28000677
c1010573f9070077
fffffedffffffa74
002003141ffff738
c06001cb0060fd7e
8060fdc68060031d
80000e128000fefd
c038044fc02000d9
c08703a3c00efeed
c001fe2dc3f3fb1b
600009860000f9f3
f01f0000f8070558
ea0dab4b7e6be30e
5428a19630f35241
fc0307683c00fb3f
ff830144ff030074
07f8f5c33ff0fdef
01d800a907f8fd9f
070cfe760398ff7f
7c0f01bc6e0f03d4
f0030a73f8470606
604100dc0001009f
01c0032c41c0fcaf
0000024400000223
7c06f9fe6c00facf
f187ff77ff8ffaaa
fffff9a4fff7031f
07bc02c63ff8ffad
bc7f04181f7e0ae6
903f048cb87f041d
c03f04cb803fffba
c03f053ac03f0dd2
f1ff064ee0ffff2f
000100ca80f3fef6
c002fced0000019e
f83f0000fc070455
baa43489fdb3d6d5
b9fa51e0b6e622e7
fc0704167c000079
ff83fd0cff87ffe4
07f8f5333ff8035b
01e0ffef03f8f423
0600009e03c00386
fc00f6650c00009f
f80309c3f8230566
f9ff03fff827fa76
83e0015cf3ef01da
000001430390015c
fc16fa5dcc04fb9d
f9c7f84affcf06b8
03f0020f01c2018f
079c01b607f8fefd
7c3f09e40e1e0607
fe7f0135fc3ffb86
b1ffff0afffffa25
801f0b34805f039b
c07ffdbf807fff69
01bdfe8d01ff03bf
cc07f7d4020efe79
ffbf0000fc1fff97
02950de682e69590
4f73153c288e8485
f803fcb87800ff99
f801f5f6f803fc2c
03f800cf03f0fdb7
03fc020f03f8018b
0200007f03ecfebf
f800ff4a0000013f
f81f03f6f81f004c
f9ff0223f81ff9d6
03ff00bffbff003a
000601d603fe004c
f803fdf6080300f4
fbe5035df82bf6f6
03f0ffbf73e2002a
03c0fd8f03e8004f
0800f4900000fa43
f81ffad6f81e061a
7bfff915f83f01cd
002f02bb723ffe7a
fbff0413f83ffbea
83fefbe9f3ff000b
0007fddf020f0295
f81f0000f80303f5
51a96a418a3df05e
e1988a897dac15c0
