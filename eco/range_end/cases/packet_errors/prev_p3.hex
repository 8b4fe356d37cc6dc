e3c0ee40bea8614f
59a4ebb2d8b8f2d1
c7fb079c03800f2e
07f8ed91cff90cf4
0c0000f206080722
fff3f6b9ff0318fa
1ff8fa8dfff90498
0cf8efbf0ff8f9bb
01faf5be0000ea6b
0700ed15e3890400
fe03f4a0ee03ee9e
f8f90c02fefb02c8
00000b5900f8e99c
e70315f10002e93a
fffbf21dfff3f35b
007813003ff8f8eb
0000ea540008fb88
f873ee6ae003e97e
01f8ee94d0f90a02
078ae9970180f72e
fd7b00c5ee71ed4f
0002186f200002a0
f80b01700000f13d
03fa17ebf1f107cc
1b5c3449e2b76f92
a92eeec9be301777
9ffbf32cbfff0234
07f8011f1ff80c3f
0000ff2b0000f5d2
ffff0c1cfd8304b4
2ff811bdfff90620
0078f89c00f80e72
00feec86000401d2
0380148dc1cff074
ec01f77f0600129f
fffd09cffe3be799
03cee9487ffe0a50
8c0302a502060fa7
fdf1fddcde03e8b9
207c0e0f7a78f43b
0006fa02000cf225
fc7fe9edcc3f08c7
00fc13daf8ffe97f
0000011100c0ed53
4038ea0f0000fd76
e0bfef56e03df197
fc7ff96fbc070d63
b3ff027df9ff1252
10d8ef176b1fc59f
728436936a6b64f4
1ff005c83fffeb31
18f8f3a01ff8ffaf
0000124700000fbd
e0c1ea9fe043f06b
0070fdf901f008b3
0038f5bb0030fb21
c1ff076f403ef21a
00c0f2cfc1ffeb5b
0000e8800000085d
ffbd0e04f811f3aa
3fff09e2ffff02f9
0e03ec2c1fcfead8
f81014f9bc0104e5
70fcf265f878f707
800f099a00fe04fb
fc3ff2d78007ef99
f0ffe7d6f87f07b1
00020fb400fffa0a
801805a20010fc88
c01ef205c05ff67f
fd1fe7491c07150d
ffff130cffff074a
00494201c9172a0d
0209ef3739eb5ba7
3ef0047d3fe0f19a
3878008d3c78003c
0006f0f5300c0572
c0f3f898c063fc1c
00f804f980f0172f
833e16c4013c0f4f
ffff06a0efffeada
007feb64bfffefa0
000014e90000ff59
e3d1fdafe0030e60
0ffcfb58e7f8f55b
0e0012350f801337
fc11114b7e03f136
f07c113ef87fe8d8
00070e01837fffb3
c011f15e000308bd
f07f0611f83f02db
007f00a3c07fefa9
807f109e003f0b66
803fff4dc07f0ed9
ff83fa7e20000495
ffff0ee0ffff14b5
52f186d82a652f91
96745aa76ceb6b19
3c0012ae3fc0108f
783cff653c100d74
c07ff9c8f07efcbf
807ffe44807ffdb9
01ff0330807f02e1
030ff2b0019e0a3b
feff08cbc61fe7eb
107ef5077cfffe0d
8007f298000e0483
c3e31087c007eda8
07f00bf0c3e1162b
0c0011410600f33c
fc070c147c00e997
f1fffcdff83f1781
862ffa41fffffdfc
f80317240c07167f
f8ff17bcf83ffa9b
807f05b3f1ff08c9
807ff64b807f0257
803ffee6807f1705
c08300dd0000eab7
43f8feece3f1ea18
a133cea920907faa
d8467a6b70dd4375
6000f11220000e77
f83ff97b68000bbc
e0fffdaef07f0872
803f0d21803fec90
c3ff0cce80ff165d
00c70f1b81ff161b
8030fbb9000002ff
703c0159f038f680
c13ff696603ef517
c7ff0260c3ff0e4b
02f0f3e887f11406
0000f1330000fe75
e001ea32600015d4
f7ff06d1fb1ff9f2
060cfcfaffffeb3b
f807f6ad1c0e074e
f87f0e6af81ff204
037ff908f7ff00f1
8e7f0787073fee19
983f0a1cdc7fe863
c043f3b180070694
00f0058dc0f1f3bf
7af41f1c3c47a056
70640a02693720cc
0000fe550000f752
f81fef52c00203e6
f1fffa98f8ff0b3f
003f134681fff5e8
cbffef0b81ff05b3
006efde801fffa32
0000169300000210
ef1f0325e019e871
ffff1113ff3ff85a
9fff0b24dfff0154
0078190e0efdee2f
0000176e0000f9f9
e0031863c0030ca4
fff7f64aff8f158b
1e00ed6efffb13ab
f80707d61c0003d3
f83f116ff807eb76
cbff0d37f5ffe770
8f3f041d03bee956
ff3f1427ff3f0997
807ff17f807f1458
807d08aa807ff8bd
a5911291590d3087
33f13defadb24989
8207f651812f0ba4
fe1ff953ce07eb9f
ffffe9bbfc7f1857
031ffa8811fff623
cfff012003f714ee
087e07e805fd003e
81070cb8000c1276
ef9f0814c71fe8df
ffff18c8fffff088
3cf807ddbffff5f3
003cfbe100780924
c01ffcc6003c0ced
c787e87bc00ff0dd
fff107c2ffcb11eb
0e00ef510fe80b95
f807fc7b3c000619
ffff09c8fc07f959
1ffc0345fff9043f
070009d203c01884
ffbff0620f0007a1
bfff1877bfff0402
8e7f131e977ffb69
618e89452e7b64e8
768870f7e0edfb11
878f058483ff05f5
fe07f53f8f070cd3
fffffb36ff3f0afb
1ffe020cffff1747
9ffffdef0ff6041f
1ffee7211ffcef73
8bdff5cd15fe13d4
8fc3182887870419
3ec0e7bfffc1eaee
383016e33c70fdc2
403c0fe71038125f
c3ffe83cc03f078c
87c7fa12c3cf084a
07e1058e8fe3f1d9
0c0014790fc0083b
ff07ffe73c00ef0c
ffff0b38ff07fa30
3fffee64fff10964
07800fcf1fe4ea13
ff80f7230c0005eb
7ffffbcb3fff0127
3fbf0f563fbefa06
6926b40c85eb868f
2ff333b7cf44678a
0787fe6e9ffffd9d
3f01f01b0700f093
fffb0bbaff010540
3ffee8c6fffd012b
1ff8098d1ff0ec2b
3ffcf6ff3db0019e
2ffffda277fe0a3d
03c0f08a03c3f3f2
0c00e9170680fe62
783810fd7c30faf1
c1ff08c1f03eff23
87ff17cac3ff02b3
03e3122987efff7c
07f0150507e1ed60
000009ce0000f482
ff870f277800153e
ff830478ff830857
7ff801a4fff11647
1e0015d33ffc1639
7f8018bf00000619
7fc80e6d3fc0e9bd
3f80098817800b1c
7eb5a7e737a68842
f4c44d474cb59ca8
03c0fa49bffffbfb
0400e93e02000eb3
ffc11278fe0010de
3fe003cefff00ef0
3e0005673e40118d
7bd8016c30001361
0ffeed8d41f00d83
03c0eb8f03e0ef40
00000d230000fca5
f83ff80b78000a5e
f7ff039afbff0bec
07ffef8e87fffcc1
03f000b603f9fae6
03f004a207f8e7a4
000016ed0000f4fc
ff83e858f00205fe
7f8004eaff81f125
7ff00cbc7f80faa8
3600e7db7ff8f645
f802f2ae000015c0
7fc00f3e3fe0f523
0f80fc5b07c0e808
cf7a3c078601d6fa
b3fcb798a3e63137
03e8fd0703f8ed06
000006b702000898
f80016e6f800021e
7a00f404f9c0e9e5
7800f4c000000876
fbfa07087800066a
0bf8f09381f015c7
03f80e6703fc0ed6
0000f7c30200f44b
f81f1177f803f49b
f3ffe97cfbff0366
03f80fc503ffed13
03fcf48003f80c2b
03f8164103f8ec8a
0806122d000cf75f
fbc3f39af807161d
0000fe76f3c1178f
79c009f108000f6b
0000ea357bf018af
f803ede708041349
7be80d1701e0e8a2
03c0135003c0f18a
fd7b15e4ee7110b4
00020b6c20000a1a
f80b17f000001629
03fae998f1f11255
0378f95201f80ef1
0802e72a0000e722
fffbea81ff831128
1f880b55fff91336
fe03fede1f0000a6
fe7b01e9fc031604
000805cef879157f
c303069c0000f104
fffb0641e783f357
3f80f3e3ff8906e6
fff9005dfffb133d
0ff8fa671ff8f598
3ff20eae1f80f5f6
3ff81339fffbfc55
000017bd3008fd94
f803ec1af80306f6
d0031818f003f307
e7030566c003e8e9
b9b2fb34f4ec76f8
412025f9a1c060f2
4038095e0000fba6
e0bf0293e03deb3f
fc7ff402bc07f0af
b3ff0f44f9fff9fc
03fcf6ee01fc0ab7
8f87f7fc0004f27a
fff3f3b7ffc3038a
0000ecfb3fc0f96a
600000080000f57c
fc3b1250f8010a2e
f87f17cdfc7d0394
83c7fc9901060cf3
0fc0099087c1f81d
3f80092e0c001084
7ff8f17d7fc00fd5
0fc017400ff8eb0d
3c00f5441c00f448
7878f8da7c40fc62
000018a830000cff
fc0ffeddfc07ee80
fb8fecd2fc3f0638
df83ef64ffff08d1
f6007e934c9a43ee
7f7b7d124ef0e10e
8018130f00101399
c01ef164c05f0499
fd1f0ea21c07153d
ffff153effffead4
0ffef57c07fc0929
1f8614930784f85d
7ce1ffacfec318a4
000000483060014b
c0000bf20000f925
f20313ade00018b6
ffffff07fe3df075
bbefeca7fdff0153
0640161203e10947
398005f70000ecd6
47f0024df3c0fc05
0000e71807e0091f
600008540000157b
e078fafde000e7c9
82061601e18c11ec
fc0ff8b5e60716e2
fffff81afe9f0bd3
0081ef2cffff0aca
624dbcdfeead86f2
446340e88e4182f5
807f0fdb003ff7de
803fe887c07ff6de
ff83f40620001411
fffffbb5ffff0de2
0ffe066b0ffceaf5
1e0210ef0fc410aa
7830f9fe3c01ef2d
407cfb707078e877
800701df800eef6d
e103f99cc003ec8a
ef5f07c3e3110a72
3fff0dd3ffff1068
0200f60e03f0068f
ffe210b10000f840
07f0ef91ffe1f576
0000f78d006015dc
c002e8530000e840
c03f1094c001178d
c387e904c1cfe74e
ec03ef180603093a
fce7ecbffc0316d5
0000f3f978e113f2
c44800780b7a9f72
464f1ec27d3c2b9d
807f11ec807f162b
803f11cd807f061f
c0830b9a0000ed65
43f8f703e3f113cf
03e80ab403f017ef
0000ff82000000f3
f038122d600017c2
f03f13e2f03f0b70
e00f0af3c03fff40
e1c7fc3ee04ff775
8401ed73820110fb
f9fe026cecf1e8e2
030806bf33fcf9e9
ffff18000704f735
10f811d7ffffff2d
003c12350038fc0b
e03f03e7c03e182e
f1ffea60f03feff6
83cf0ddec3ff12bd
0c01efe5000010bb
fc31f515fc031135
703cf5daf8790135
a3d80fa61fb44b0c
20c64f1d1cb9a266
8e7f0654073f0a56
983f0531dc7ff226
c04309388007138f
00f0eaeec0f10349
0060140600f0eb64
000019080000f9a6
e01ff630c0001713
e01ffdc4f03f08ab
c41f06fa801ff666
fffff7b0ffff1623
0400139a87c70d26
f9f8077a8810fdcb
038cea3c73fcf889
cff3f73706040027
39780e7afff9ebbf
001ef96d001ce938
fc1f104ace1f1305
fffff181ff3ffdfc
07fffbc4ffff1609
040009c30200e7e6
fc110c4cfc03fc3f
ff3f16afff3f15fc
a75f79aa17d7ab5e
63faa14e19340ef4
8f3f059003be111d
ff3ff760ff3ff8fd
807fed3c807ff978
807d1260807ff1f6
007c0638007c123f
800eecdc003c0914
e80f1601c00ff18c
f3bf074af93f1695
cf9f108ec79ff8b4
ffff0b81fffffd03
1000f3873effea76
f9ff173938030e6d
03ec08c9f3ffeffd
040004a202000f93
78bce87cf838ec0c
c39ff67271be1098
ff0f062ccf0ff0d4
fffff5d1ff9f1001
1ffc1837fffff656
0402fc8a060403dc
ff03e7aefc03ef4b
ffbffe13ffbf0e8c
596550ad16016d36
1111fcdfda95a1a1
0700f95e03c0fec9
ffbf04060f000ed3
bfff022abfff0bad
8e7f18b0977ff19b
9bff0f669dffed64
821fef6c83ff110d
dc1feae2840f0ed1
ffff0453ffff13a7
0f83f55097cf13aa
7ef9f88c1fd3f238
1000019438581779
ffff16ce00020b8f
03fcf5cdfffffec2
0000fe070000f710
e07ceb42e01006ba
01c6ffc9e1feeea6
0001ee6c0203022d
fff1ef28ff83fa25
1ff8e7a17ff80c95
0000f4f8020ce96f
ff03fe56fe03fd36
ff810c4bff83fc8b
c7aed7d669e6aaf2
183f5c018709e2a2
078006fb1fe4f6b5
ff8010580c00037b
7fffeb513fff1025
3fbfe80c3fbeea63
fffffaf8ffff14bb
0fdf15161fffe8ec
be070ddb06070407
fffffaf4fffffb40
02000f031fe01885
7820f52e04000943
7004f32878281511
ffffe81be707fd09
1cfce905ffff0750
0000ff5f000cea3b
c1fff549c007f298
83e7f519c3ff05ad
0000f63a0200f68a
f8c0f9e0fc0011c5
00f8112370f0f89f
0000ee5e0008f76c
ff8110c8e303f196
ff8018e7ff81f5f5
573815b9e2badce0
0586d9b01c6dfafa
1e0015ab3ffc12d8
7f80f3190000fa46
7fc8f4c93fc01819
3f80f143178017fd
7fffe88b7ff0ee2e
1fcc02633ffceabb
0e030f490200151d
fff90618fee3e70f
000018ef31e0f29b
e0000502000002bf
fb8feccaf91c0dcc
dff303b2d787e91a
387cfbc5fef90413
001e01f6103cf30c
c3ff0c5ec1bf04ff
0fff06d787ff1651
000002900fcef746
f06108d91803ef1d
0178ee81f070ed8b
000402fc004c0de6
c001e9e98003023b
60800585f081f4c4
37a10689fbc562b8
4d47fcb172b0fdfb
3600f3f37ff8100b
f802f97d0000fb2d
7fc009613fe0ef4e
0f80144907c016ee
7fe0eba13f80ec6f
3be803bb7ff0e8f2
04000e8b02000cf6
fdf1ea73fc010502
000803ae71f810bc
cc0715f40000f220
ffef08c9ffffe805
0e01066db7c3f451
7838fbaf3c30146e
f1ff012f703ef0d6
87fff036c3fffc87
0ffcfd2b07fb18a1
000408dd062c0a49
f83f08fd3803133a
f3fffa0dfbffe9da
866f14a683fff13a
8001068e884316a6
c00006888000facb
f231a2b8b4374b94
7ecb79fa4804ae23
0000ef397bf0f38f
f803ef5a0804f020
7be8f31a01e01670
03c0f2b803c0fcdd
0800fea70000f7ee
7bf80a417830ed89
00000c9673c4f2f9
f9f9fda68800f7f6
03fef03cfbfd18cb
8807ea12000ef2f0
fbefe879f9c7e928
0200fb4e03c00b7b
f81cedb20000178b
fbff0d7ef83ff983
03fff32ff3fff444
03f0174203f00a63
0804eca200000e2d
f81fea61f80e1213
f3fffb9afbff05c4
003e0c5603ffffb9
f83f122c082f0d2b
f83fe859f83f0be3
bd35a6d36030d831
c7ac0bd7dcf95138
e3c0ee40bea8614f
59a4ebb2d8b8f2d1
c7fb079c03800f2e
07f8ed91cff90cf4
0c0000f206080722
fff3f6b9ff0318fa
1ff8fa8dfff90498
0cf8efbf0ff8f9bb
01faf5be0000ea6b
0700ed15e3890400
fe03f4a0ee03ee9e
f8f90c02fefb02c8
00000b5900f8e99c
e70315f10002e93a
fffbf21dfff3f35b
007813003ff8f8eb
0000ea540008fb88
f873ee6ae003e97e
01f8ee94d0f90a02
078ae9970180f72e
fd7b00c5ee71ed4f
0002186f200002a0
f80b01700000f13d
03fa17ebf1f107cc
1b5c3449e2b76f92
a92eeec9be301777
9ffbf32cbfff0234
07f8011f1ff80c3f
0000ff2b0000f5d2
ffff0c1cfd8304b4
2ff811bdfff90620
0078f89c00f80e72
00feec86000401d2
0380148dc1cff074
ec01f77f0600129f
fffd09cffe3be799
03cee9487ffe0a50
8c0302a502060fa7
fdf1fddcde03e8b9
207c0e0f7a78f43b
0006fa02000cf225
fc7fe9edcc3f08c7
00fc13daf8ffe97f
0000011100c0ed53
4038ea0f0000fd76
e0bfef56e03df197
fc7ff96fbc070d63
b3ff027df9ff1252
10d8ef176b1fc59f
728436936a6b64f4
1ff005c83fffeb31
18f8f3a01ff8ffaf
0000124700000fbd
e0c1ea9fe043f06b
0070fdf901f008b3
0038f5bb0030fb21
c1ff076f403ef21a
00c0f2cfc1ffeb5b
0000e8800000085d
ffbd0e04f811f3aa
3fff09e2ffff02f9
0e03ec2c1fcfead8
f81014f9bc0104e5
70fcf265f878f707
800f099a00fe04fb
fc3ff2d78007ef99
f0ffe7d6f87f07b1
00020fb400fffa0a
801805a20010fc88
c01ef205c05ff67f
fd1fe7491c07150d
ffff130cffff074a
00494201c9172a0d
0209ef3739eb5ba7
3ef0047d3fe0f19a
3878008d3c78003c
0006f0f5300c0572
c0f3f898c063fc1c
00f804f980f0172f
833e16c4013c0f4f
ffff06a0efffeada
007feb64bfffefa0
000014e90000ff59
e3d1fdafe0030e60
0ffcfb58e7f8f55b
0e0012350f801337
fc11114b7e03f136
f07c113ef87fe8d8
00070e01837fffb3
c011f15e000308bd
f07f0611f83f02db
007f00a3c07fefa9
807f109e003f0b66
803fff4dc07f0ed9
ff83fa7e20000495
ffff0ee0ffff14b5
52f186d82a652f91
96745aa76ceb6b19
3c0012ae3fc0108f
783cff653c100d74
c07ff9c8f07efcbf
807ffe44807ffdb9
01ff0330807f02e1
030ff2b0019e0a3b
feff08cbc61fe7eb
107ef5077cfffe0d
8007f298000e0483
c3e31087c007eda8
07f00bf0c3e1162b
0c0011410600f33c
fc070c147c00e997
f1fffcdff83f1781
862ffa41fffffdfc
f80317240c07167f
f8ff17bcf83ffa9b
807f05b3f1ff08c9
807ff64b807f0257
803ffee6807f1705
c08300dd0000eab7
43f8feece3f1ea18
a133cea920907faa
d8467a6b70dd4375
6000f11220000e77
f83ff97b68000bbc
e0fffdaef07f0872
803f0d21803fec90
c3ff0cce80ff165d
00c70f1b81ff161b
8030fbb9000002ff
703c0159f038f680
c13ff696603ef517
c7ff0260c3ff0e4b
02f0f3e887f11406
0000f1330000fe75
e001ea32600015d4
f7ff06d1fb1ff9f2
060cfcfaffffeb3b
f807f6ad1c0e074e
f87f0e6af81ff204
037ff908f7ff00f1
8e7f0787073fee19
983f0a1cdc7fe863
c043f3b180070694
00f0058dc0f1f3bf
7af41f1c3c47a056
70640a02693720cc
0000fe550000f752
f81fef52c00203e6
f1fffa98f8ff0b3f
003f134681fff5e8
cbffef0b81ff05b3
006efde801fffa32
0000169300000210
ef1f0325e019e871
ffff1113ff3ff85a
9fff0b24dfff0154
0078190e0efdee2f
0000176e0000f9f9
e0031863c0030ca4
fff7f64aff8f158b
1e00ed6efffb13ab
f80707d61c0003d3
f83f116ff807eb76
cbff0d37f5ffe770
8f3f041d03bee956
ff3f1427ff3f0997
807ff17f807f1458
807d08aa807ff8bd
a5911291590d3087
33f13defadb24989
8207f651812f0ba4
fe1ff953ce07eb9f
ffffe9bbfc7f1857
031ffa8811fff623
cfff012003f714ee
087e07e805fd003e
81070cb8000c1276
ef9f0814c71fe8df
ffff18c8fffff088
3cf807ddbffff5f3
003cfbe100780924
c01ffcc6003c0ced
c787e87bc00ff0dd
fff107c2ffcb11eb
0e00ef510fe80b95
f807fc7b3c000619
ffff09c8fc07f959
1ffc0345fff9043f
070009d203c01884
ffbff0620f0007a1
bfff1877bfff0402
8e7f131e977ffb69
618e89452e7b64e8
768870f7e0edfb11
878f058483ff05f5
fe07f53f8f070cd3
fffffb36ff3f0afb
1ffe020cffff1747
9ffffdef0ff6041f
1ffee7211ffcef73
8bdff5cd15fe13d4
8fc3182887870419
3ec0e7bfffc1eaee
383016e33c70fdc2
403c0fe71038125f
c3ffe83cc03f078c
87c7fa12c3cf084a
07e1058e8fe3f1d9
0c0014790fc0083b
ff07ffe73c00ef0c
ffff0b38ff07fa30
3fffee64fff10964
07800fcf1fe4ea13
ff80f7230c0005eb
7ffffbcb3fff0127
3fbf0f563fbefa06
6926b40c85eb868f
2ff333b7cf44678a
0787fe6e9ffffd9d
3f01f01b0700f093
fffb0bbaff010540
3ffee8c6fffd012b
1ff8098d1ff0ec2b
3ffcf6ff3db0019e
2ffffda277fe0a3d
03c0f08a03c3f3f2
0c00e9170680fe62
783810fd7c30faf1
c1ff08c1f03eff23
87ff17cac3ff02b3
03e3122987efff7c
07f0150507e1ed60
000009ce0000f482
ff870f277800153e
ff830478ff830857
7ff801a4fff11647
1e0015d33ffc1639
7f8018bf00000619
7fc80e6d3fc0e9bd
3f80098817800b1c
7eb5a7e737a68842
f4c44d474cb59ca8
03c0fa49bffffbfb
0400e93e02000eb3
ffc11278fe0010de
3fe003cefff00ef0
3e0005673e40118d
7bd8016c30001361
0ffeed8d41f00d83
03c0eb8f03e0ef40
00000d230000fca5
f83ff80b78000a5e
f7ff039afbff0bec
07ffef8e87fffcc1
03f000b603f9fae6
03f004a207f8e7a4
000016ed0000f4fc
ff83e858f00205fe
7f8004eaff81f125
7ff00cbc7f80faa8
3600e7db7ff8f645
f802f2ae000015c0
7fc00f3e3fe0f523
0f80fc5b07c0e808
cf7a3c078601d6fa
b3fcb798a3e63137
03e8fd0703f8ed06
000006b702000898
f80016e6f800021e
7a00f404f9c0e9e5
7800f4c000000876
fbfa07087800066a
0bf8f09381f015c7
03f80e6703fc0ed6
0000f7c30200f44b
f81f1177f803f49b
f3ffe97cfbff0366
03f80fc503ffed13
03fcf48003f80c2b
03f8164103f8ec8a
0806122d000cf75f
fbc3f39af807161d
0000fe76f3c1178f
79c009f108000f6b
0000ea357bf018af
f803ede708041349
7be80d1701e0e8a2
03c0135003c0f18a
fd7b15e4ee7110b4
00020b6c20000a1a
f80b17f000001629
03fae998f1f11255
0378f95201f80ef1
0802e72a0000e722
fffbea81ff831128
1f880b55fff91336
fe03fede1f0000a6
fe7b01e9fc031604
000805cef879157f
c303069c0000f104
fffb0641e783f357
3f80f3e3ff8906e6
fff9005dfffb133d
0ff8fa671ff8f598
3ff20eae1f80f5f6
3ff81339fffbfc55
000017bd3008fd94
f803ec1af80306f6
d0031818f003f307
e7030566c003e8e9
b9b2fb34f4ec76f8
412025f9a1c060f2
4038095e0000fba6
e0bf0293e03deb3f
fc7ff402bc07f0af
b3ff0f44f9fff9fc
03fcf6ee01fc0ab7
8f87f7fc0004f27a
fff3f3b7ffc3038a
0000ecfb3fc0f96a
600000080000f57c
fc3b1250f8010a2e
f87f17cdfc7d0394
83c7fc9901060cf3
0fc0099087c1f81d
3f80092e0c001084
7ff8f17d7fc00fd5
0fc017400ff8eb0d
3c00f5441c00f448
7878f8da7c40fc62
000018a830000cff
fc0ffeddfc07ee80
fb8fecd2fc3f0638
df83ef64ffff08d1
f6007e934c9a43ee
7f7b7d124ef0e10e
8018130f00101399
c01ef164c05f0499
fd1f0ea21c07153d
ffff153effffead4
0ffef57c07fc0929
1f8614930784f85d
7ce1ffacfec318a4
000000483060014b
c0000bf20000f925
f20313ade00018b6
ffffff07fe3df075
bbefeca7fdff0153
0640161203e10947
398005f70000ecd6
47f0024df3c0fc05
0000e71807e0091f
600008540000157b
e078fafde000e7c9
82061601e18c11ec
fc0ff8b5e60716e2
fffff81afe9f0bd3
0081ef2cffff0aca
624dbcdfeead86f2
446340e88e4182f5
807f0fdb003ff7de
803fe887c07ff6de
ff83f40620001411
fffffbb5ffff0de2
0ffe066b0ffceaf5
1e0210ef0fc410aa
7830f9fe3c01ef2d
407cfb707078e877
800701df800eef6d
e103f99cc003ec8a
ef5f07c3e3110a72
3fff0dd3ffff1068
0200f60e03f0068f
ffe210b10000f840
07f0ef91ffe1f576
0000f78d006015dc
c002e8530000e840
c03f1094c001178d
c387e904c1cfe74e
ec03ef180603093a
fce7ecbffc0316d5
0000f3f978e113f2
c44800780b7a9f72
464f1ec27d3c2b9d
807f11ec807f162b
803f11cd807f061f
c0830b9a0000ed65
43f8f703e3f113cf
03e80ab403f017ef
0000ff82000000f3
f038122d600017c2
f03f13e2f03f0b70
e00f0af3c03fff40
e1c7fc3ee04ff775
8401ed73820110fb
f9fe026cecf1e8e2
030806bf33fcf9e9
ffff18000704f735
10f811d7ffffff2d
003c12350038fc0b
e03f03e7c03e182e
f1ffea60f03feff6
83cf0ddec3ff12bd
0c01efe5000010bb
fc31f515fc031135
703cf5daf8790135
a3d80fa61fb44b0c
20c64f1d1cb9a266
8e7f0654073f0a56
983f0531dc7ff226
c04309388007138f
00f0eaeec0f10349
0060140600f0eb64
000019080000f9a6
e01ff630c0001713
e01ffdc4f03f08ab
c41f06fa801ff666
fffff7b0ffff1623
0400139a87c70d26
f9f8077a8810fdcb
038cea3c73fcf889
cff3f73706040027
39780e7afff9ebbf
001ef96d001ce938
fc1f104ace1f1305
fffff181ff3ffdfc
07fffbc4ffff1609
040009c30200e7e6
fc110c4cfc03fc3f
ff3f16afff3f15fc
a75f79aa17d7ab5e
63faa14e19340ef4
8f3f059003be111d
ff3ff760ff3ff8fd
807fed3c807ff978
807d1260807ff1f6
007c0638007c123f
800eecdc003c0914
e80f1601c00ff18c
f3bf074af93f1695
cf9f108ec79ff8b4
ffff0b81fffffd03
1000f3873effea76
f9ff173938030e6d
03ec08c9f3ffeffd
040004a202000f93
78bce87cf838ec0c
c39ff67271be1098
ff0f062ccf0ff0d4
fffff5d1ff9f1001
1ffc1837fffff656
0402fc8a060403dc
ff03e7aefc03ef4b
ffbffe13ffbf0e8c
596550ad16016d36
1111fcdfda95a1a1
0700f95e03c0fec9
ffbf04060f000ed3
bfff022abfff0bad
8e7f18b0977ff19b
9bff0f669dffed64
821fef6c83ff110d
dc1feae2840f0ed1
ffff0453ffff13a7
0f83f55097cf13aa
7ef9f88c1fd3f238
1000019438581779
ffff16ce00020b8f
03fcf5cdfffffec2
0000fe070000f710
e07ceb42e01006ba
01c6ffc9e1feeea6
0001ee6c0203022d
fff1ef28ff83fa25
1ff8e7a17ff80c95
0000f4f8020ce96f
ff03fe56fe03fd36
ff810c4bff83fc8b
c7aed7d669e6aaf2
183f5c018709e2a2
078006fb1fe4f6b5
ff8010580c00037b
7fffeb513fff1025
3fbfe80c3fbeea63
fffffaf8ffff14bb
0fdf15161fffe8ec
be070ddb06070407
fffffaf4fffffb40
02000f031fe01885
7820f52e04000943
7004f32878281511
ffffe81be707fd09
1cfce905ffff0750
0000ff5f000cea3b
c1fff549c007f298
83e7f519c3ff05ad
0000f63a0200f68a
f8c0f9e0fc0011c5
00f8112370f0f89f
0000ee5e0008f76c
ff8110c8e303f196
ff8018e7ff81f5f5
573815b9e2badce0
0586d9b01c6dfafa
1e0015ab3ffc12d8
7f80f3190000fa46
7fc8f4c93fc01819
3f80f143178017fd
7fffe88b7ff0ee2e
1fcc02633ffceabb
0e030f490200151d
fff90618fee3e70f
000018ef31e0f29b
e0000502000002bf
fb8feccaf91c0dcc
dff303b2d787e91a
387cfbc5fef90413
001e01f6103cf30c
c3ff0c5ec1bf04ff
0fff06d787ff1651
000002900fcef746
f06108d91803ef1d
0178ee81f070ed8b
000402fc004c0de6
c001e9e98003023b
60800585f081f4c4
37a10689fbc562b8
4d47fcb172b0fdfb
3600f3f37ff8100b
f802f97d0000fb2d
7fc009613fe0ef4e
0f80144907c016ee
7fe0eba13f80ec6f
3be803bb7ff0e8f2
04000e8b02000cf6
fdf1ea73fc010502
000803ae71f810bc
cc0715f40000f220
ffef08c9ffffe805
0e01066db7c3f451
7838fbaf3c30146e
f1ff012f703ef0d6
87fff036c3fffc87
0ffcfd2b07fb18a1
000408dd062c0a49
f83f08fd3803133a
f3fffa0dfbffe9da
866f14a683fff13a
8001068e884316a6
c00006888000facb
f231a2b8b4374b94
7ecb79fa4804ae23
0000ef397bf0f38f
f803ef5a0804f020
7be8f31a01e01670
03c0f2b803c0fcdd
0800fea70000f7ee
7bf80a417830ed89
00000c9673c4f2f9
f9f9fda68800f7f6
03fef03cfbfd18cb
8807ea12000ef2f0
fbefe879f9c7e928
0200fb4e03c00b7b
f81cedb20000178b
fbff0d7ef83ff983
03fff32ff3fff444
03f0174203f00a63
0804eca200000e2d
f81fea61f80e1213
f3fffb9afbff05c4
003e0c5603ffffb9
f83f122c082f0d2b
f83fe859f83f0be3
bd35a6d36030d831
c7ac0bd7dcf95138
