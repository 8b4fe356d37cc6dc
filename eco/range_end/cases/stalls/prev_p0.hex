acc9d17d979bcebd
cfcb6bb19f87ec8e
260006de23880932
ff03fba6fe0304b2
fffb0e99fff3fb98
1ff805c53ff80f78
3e0004481ff8ea22
f80b07393c72fad5
f0030e453000f169
f803f5a0f003f8d8
fffbff4efff303cb
0708149407f8f2ea
ff03087d0e00f72e
fffb0e22ff83e774
3ff8ea9dfff9ec1d
3ff8eb053ff8f87a
00f8fb6b0ef80a96
2070f89a0078f54c
0000f46e207aec89
c003001b00020cc7
c079161fc07b129c
0000ee2c00780484
c0030e870000134e
c00109c2e00bfe1b
4d9abf47e4469f7f
f91893b835cf37e1
0000ed7500800f14
fc0313a300001569
fff1f886fcc1f689
03c00f6f33f0f6a0
0e00ff580600069f
f80b0a3c7c0000ae
f807f0c8f005fc6b
ff07e88df807f576
ffff10b1fff7f7c7
0f8811a807fcf1bb
ff83065d1e0018cf
ffc11020ffc30711
3fc0eea03fc0feb1
07f0f45b3ff0094a
0000ff8700701211
4034126400080e7e
c03f1584c03ffaeb
c03f0b86c03fe90c
c07f0922c07fefdc
803f0bbf807fe814
c03f16df800f0455
e1ffe89be03ff54e
7c070f43be0fb9f5
78046b1e83a4c291
0000e9e580eff7fb
c001182f0000ec1b
e0e0edebe0011660
01e0f62c60e0ee88
00000930000000ae
ff0f116ae00010cc
ff0ffb04ff07130c
ff87182fff0707d6
fff9f285fff3ea0f
0780e8451ff806bf
7c00fb000c00057a
7cc0fbdafec1f5a6
00e0f4d53880fa01
00f0e74362f00083
21bc0f8300380ae3
e7ff0ba0e3fffa41
bc3ff1e18e3fe8d9
f87f0e5bfc7f1354
803fe972803f1906
c03fe8cdc03f07fb
c01ff855801f0a56
ffffeaabcfbf1802
f5005fef0c8a98fa
53a9706ab741452c
002f0975807f10ad
c00303880007ed13
c07bfefac003096a
00fc0583c0fdf6ae
0000eedb00001044
ef8fecd7c201fe1f
ff870601ff87f42f
ffc3fdd1ff83e9e3
3ff80e54fff114ae
0000f85307e01448
6000e9940000f505
fe60ea62fe011741
1870f83d7c400d8e
00180c9b1170fd64
471e1323001c06bf
5fdfead9dfff0fe8
1c1fef761e1ff7ca
f87f0963fc3fe8d5
803ff125f03fee19
e03f0d70c03fecfd
839ffa9881bf025d
efff13c9c7dff7de
e37b4134975b43a2
13d2c86ecebc9856
803ff7ee807ff224
c03f08ef803ff741
e67f0289c03f0d20
80fffff3c07feca3
01cef94e00ffece6
8783093a8087037b
7c00ee47ce0105f6
7e80f9887c00fee8
78f00e5b7ce00679
0000084900781704
c302ed3c0000108a
ff0110b7ef031748
fcff08a1fe3f07eb
91bd1585ffff041f
efff0aa083bf18f0
bfc00bf3ffffe829
38000c1b0c00f7a7
f83ffee3f813eead
e11ffc11f03f15b6
cf3fefb9c31f1434
03c702859dfff349
07c102e003c30ebc
9e0d82384a4af6e2
7550f9dff634c794
803f0931807fecb8
c11ffbde801ffd95
dffff4e5c7bf0251
b8fff33edc7f058e
00ff17d390fffb1d
000104da00e70a45
4000086d0000fe44
fc00f6a7ec00e9f0
70781146f870fefa
007cfd850078e9a3
8387184101ce0cdf
cf01f3ec8783fffb
ff7f01ebff01e950
3fdff4dbffff0324
0fc308081fce1015
1c40f73a1fe10310
3000ea581800178b
f11fffbef003f952
ffff1117ffbf0f5d
bfbfefefdfbf17e1
bfff0136bfffff89
03c007d613e01593
c2cffbb4e4bae3e7
4f1d439eb58f4483
e6bf135580bf0fe7
ffff1040edbf18f5
841b0173f7fffc26
707fee7c081d10ce
01fff1fbf1fffa54
0042f71300fff6ca
8000e84600011353
e8031899c0030c6f
f03fe919f831f332
c3ff05cef17f0a6c
83e701f783fffb35
0000f5e800810232
ff8000ea6300edae
fffcff1dfff909b2
1fe00bb23fe2182e
00000e300ee0eb37
f8060ad33800f41c
ff9ff3a1f90702ad
ffdff370ffff150d
3f80f74c1fc704f9
7fff0f653f780d9f
03e002053bfc16d5
97aec95d8aff69f9
1d08573bef4b1bf5
1f1fec721f5f043c
5cef04731e4f02e0
0000116c1861fdd8
e03a186a0000f5b5
c3fff3f9e1ff0a3b
03ffeb6f03ff0c3f
8007f37a00fff374
e003f96780030916
ff3f1727f81ff5c9
ffffffacffffed4f
08ff097b9fffe8ca
0000eaaa00400faa
c300f75c0100fa02
7ff0187befc0008d
10e00c1c3fe0127d
0000ec510000060f
fc0fe8c77c0eeeb3
ffc7ee44ff8f0843
1fc01216ffc3f598
3f80f6561fc016a9
fff811573f00118b
1ffc0468fffc09e7
2edd320f32cb9c95
dfe802cfb5f60771
3fa00c3dbfff0f2e
ff7b13123fe0f806
3000f8f33c38068a
f93ff7f3f0060e44
c7fffdf2fbffed53
0ffe162f07fe013c
080feff70cff16a6
c007f99900030a87
ffdfe84ae10f15d0
bffff85dfffffd58
187c0c311e7c01a7
00ee0ffc007cee10
818100ee81c71124
cce0eb2d868017ed
31f00a9b7df0eda3
0004e9fc20080787
fc07f0eafc0713a8
ffe30aaaffc7f1f8
07c0f85003e0011e
0f80f71307c01530
fff0080c3f00ffd1
3ffc0202fffcffdf
6fa0e824e3867137
305e269a2b887c63
3f00ea553fc0efd3
7e10fbee3e00ec7d
fc1feeb27c1dfb91
ffffff5eff1ff492
9fff04a4ffff0f08
0ffceff40ffc01f7
3c3e089a1e7c09db
f007f05d300fe885
c7c309cbe3c7fdde
0c300e118fe11378
703c12881830fe79
e1ff1800f1fe13e5
00e7f18083fffdeb
0000fd43000008ae
61fcf8ae401808c1
0607e9d7438ee8e4
f803f906dc03e8d3
f1e1f825f86311d0
03e0e7f103e0f4a2
0780ec0403c0ffb1
7f80f97c3e00ee69
7e38129efff00c0d
e86ada03815d127a
25da7150fbe63df1
3e00e9a83f80f825
fc00e7ea7c001629
fc0612d6fc0808e9
fff71428ff8710a9
3ff8e961ffff11f6
0610f86607f0fc61
7c1ef5e10c10eda1
f9efeea1f81f1558
87e3f5d9f3e7f123
0000148506600395
f81cf5610810f31c
f7ff08e7fbfff61e
007f02b703ff1723
0000f8720022ef29
c3ff05f0c1bb1212
060609cd87ee07e2
f803f9120c03ea61
f1f90387f8731263
03f813c103fc09d3
0780174e03e004ea
fc00014e00001339
7c0006dffc00054f
3f10f163ed8389af
0e0157be9f8345e1
000015110200fb4d
f800fbb97800f2ef
f801f150f8010f54
fbc1ef64f803f8f3
03f00f7b73f00713
0000ff6503e0026c
f80007c2080014f8
fbffee16f81f157a
03f1f4e6f3fffc18
0000e8dc0200efdf
f81f10dbf80e0ecd
f3ff011bfbffeae7
03fc00cf03fef460
803f15cd023ee997
83ff01e2fbff0cf0
0000e7ae03ed10bf
f8070e9808000d9b
fbff1091f9fff0fb
03fc112e83ffee6f
0000035103f8ead7
f8000c870000f1fa
f800ec66f8010f89
c079012bc07bf06c
000014670078118a
c003f28b0000155f
c0010109e00bf895
c001f657c00b0d6b
e3f3fed1c0030af2
0780e8cce7fb0512
ff8314300f800400
fffb0220fff30a0e
3000f215387810e3
e003f9b8200202bc
e0f9ffb6f87b0725
00f0f6d500f812c6
03f8f0c003faf83d
0078118400f8fcc2
0002f7800000e7aa
e7fbf971e183fa2f
0cf814a8c7f9f6f3
01f8131201f8076c
0380ffdd0388e866
fc0316c50e02ec51
ff830c20fc03fc66
22dbe1506097a48a
88b7410d9e7c904a
c07f0f17c07ffac8
803f17ea807f0604
c03feabf800feff4
e1fff079e03fe973
800710d4c37f0be5
fbf7f9e08d8fe9f9
07c0efa7dffff33a
0c0004cc06000e1f
780001fd7c001037
6004f8ad700816a4
c003fa18c00715a0
f07dee31e83bfe2a
00fe0323c0fff68e
00f8049f01fe1058
003cfc0a0078f6c3
c007010f000e176a
c7fbe78ec1f7f2e9
0078f8f80070fc82
01fef25100fc0d31
03c4041703fcf057
0c00ee800600f710
ff8313fafc03fa46
2e6d23d11341064f
340e38d32fc79588
803f10b9803f16ed
c03f0530c03ffc85
c01f0b82801fec93
fffff80fcfbffdc0
1f1f1727dfff0e6f
ffff086e9fdf1729
00e0ea5b1ff80d79
00000d510000eb47
f0000db4e00018f9
e02e0300f03cec4d
c017ec5ac00f012b
f37ffc4ce83ffafe
87ffeb7dfffff90f
03fdfb6b03ff09d7
003e0ee7003c094a
f9ffe81cc03f1403
80fbe77bc1ff0e31
003811d40030eebb
c1fefe81e0fe08fb
00e40f4b01fefdda
0000130500000b63
ff83f1c5f803e8a1
c8f1bd57ee69bae8
7863170105f15507
803f020bf03ffa42
e03fea6ac03fed17
839f01bf81bfeed5
effff58fc7dfe894
3f84f9093fff167d
fff3f2563fe209a5
0078e93538f80dd1
0000fd060000ed5a
e01fedaae003fd09
e07f01f3f03ff545
8107e839c01f0a59
ffffef4cef9feef1
bfff0c6fffffea91
1fff085a1fff17d7
0e1ffa5f073eeca2
ffffe9b7fe7ff9e3
007bf38b99ff0fd2
003e0852001cfe13
c1fffef2e0ffe80e
007ceacf00ff0e85
0000fc4400000af3
e003efece0031151
0e12790f7403e514
dbb154a01fbeae48
e11ffdcbf03fee3e
cf3f18bcc31f1197
03c70e079dff0f69
07c1f91e03c3f8a4
3f80f25b0fc0f26e
7c70fe303e40016d
003cf2e6387814af
c00f0a4b001e028d
f01f0602c00f02c1
f0ff0f39f8fffdd6
838717cf811f0531
ffd7eabdefcf076e
3ff8f1ae3ff9f891
3ffcfc053ffcf98f
1f0ef1ad1fdc09eb
fffffc533f17fed2
1ffefe1cfffffbc9
8e3fe89a001e1723
f8ffe982fcff136e
007eee3c00fff064
8007fb8d000efe43
c023faf6c00716a3
33dffe1109e58df6
1cc54eaebddc6638
ffff09c1ffbfe91e
bfbfec2adfbff291
bfff0184bfffef12
03c00b9813e013cf
0e00fd7007c0f813
7c3014493c001093
f03ef2f7f83c150f
c01f1634f03fef14
fe1f0816c60f0e66
f9ff0f7bfc7feff9
03c70a8911df16b1
0fc0e93b87c314fb
3f80154a0f80fb0c
7ff8ee6c7ff0fa1d
1f0002cf3fc0eb54
ffb10bc73e00ece5
7ffefddffffd078a
1e1f05d03fde0f74
f87ff272bc7fed55
007efc3e307ef582
803f10f6003fff8c
e03fff59c03f0938
64eb7d4c7bc18d3f
d9c75becb1927036
ffdf0c68fffff1b3
3f80e9171fc705de
7fff16853f780a80
03e0fd463bfc0172
000002c300c00c80
fc10ebbf0000eeaf
fc3f0ab6fc1ffc8c
d78ffb0afbbf0f99
de0707858f0ff7bf
ffff0f91fe3fe831
17e706b0ffffed91
07c0ec6e07e000a7
0e000d830780f343
7ce0fc447ec0028b
0000f1d8104000b9
e70012d60000f173
7ff81609ffd0ffdf
3c02f2123e040db0
f83f16a378111007
c33fef9cf17f10ae
8e1f0399873f0420
ff3f0c6cff3f086d
e33f2aaec2b7ab3e
70846fc0ebe396ba
1fc0f31bffc31839
3f80e94f1fc0f5e9
fff816c83f0013e1
1ffcfcbafffcfd8a
0000eee20060f4e0
e00302dd0000fc7a
ffbff300fc0ff492
ffef0dc3fffff03b
1e010a100f83ee47
fffff452ff01e984
3ffe022affffe706
03e00da507f0f01a
0000e89900800ce0
f860135f786009e6
000016652060e853
c08008c78000f8cb
e5000b44c2811553
7f00f6fc6f000ade
ff3f1363ff00ea38
ffff0b68ffff03b6
bf9f08d4bf9f14b8
ffbf16d7ff9f0b61
9f73dcf70706045e
150356fa399b1fe9
07c0033a03e0f233
0f80fa8d07c0fe20
fff0019d3f00e87c
3ffcf30bfffcffb8
180e180e1c7c124a
c003098c9007f9a6
ff830a79e003089b
7fe1fa1efffff278
1c00f2b90f80eae7
ff81089b7e00fdcc
7ff813e1fff9f42c
03f8f3290ff8f91f
0000ea24000003a3
e039f4724000e77a
c07f0ce7f03f0169
8043fc00c06fea64
0000125a800110c0
ef00ef784300ed71
ff9f038cff8705f7
ffdf0875ffdffe67
3f00fce13f800f62
7f8117f97f00fca7
e5c8ded821453898
d73cf2306c30c29e
03e0097703e0fa39
0780eca803c0f327
7f80eec53e000329
7e38e803fff004c8
383e05d7383cf102
e00707a3f00f0ae8
f7c30504c0030418
2fe0f4e1fff1f432
100005610c0016bd
ff8118c0780001cf
7ff8fbdbfff0fddf
00fc08050af8e7d6
0006146b002c0aa7
e83ff606c017053e
ffff161afc3ff84c
83fff325ffffff31
83c1eadd87ffeb37
8780f18b87c2ee73
ff80f160bf80ffb9
3fc00f457fc0f849
3e00ea5e3e00ffd0
ff8003467f00f7a5
904b0d248ef50646
ed78c9c489665c24
03f804e603fcfbbb
0780173c03e0ef9c
fc00e96300000e7e
7c00f327fc00e75b
f81e0e747800013d
f80f0a73f81ff288
c3c30a50f187fd6d
066013cbc7f1fb02
3000f4c008000107
f7c1e787f8020c78
05f01407fff110da
007ced4208780823
001e16e5007cec17
cc1fecab800f0b4a
ffff16abfd9ff7c4
07ff0169ffff1756
03effed607fff784
0200013e03c3fc8d
7e40f83f0440ecb6
00000ca03040f615
4000027600000e32
ff800cf6fc00efb0
ffa002c1aded6c79
cd9daf2d6a1fe156
03fc096883fff16d
0000efbe03f80ab4
f800025300000081
f800f721f801e98e
f80f009df804092c
f82fed83f81f09f0
83f3f1dbfbef0a29
0000166903f1fa62
f806151d0808f0eb
f3e303d0fbc7101e
003011cb83f1fc77
71fcee480a3cfa48
83ffefb9fbffef3c
8807ebc9800708fe
fbf3f540f8030d20
03f810eb73f9fb0b
03fcfe3f03f8fbe4
03c0e8ce03e80c4d
8820e75a0000f5ad
fbe01458f9e000e9
8800ff4180000ce0
f8010708f800f202
b08fbd5b3d0037f0
6dd5efd75ab15b70
f80a1afec684337e
57059c7f308a0553
fe0301b33f00025f
ff83fdd9ff03fe77
fff90a69fffb066a
1ff8f5331ff80316
3e02fd541f8003a9
f801021ffc0b035a
f803fc79f8030a36
f9f3027cf803faf1
07f8faebfffbffef
0600fbaf07f8fa8c
ff0305fe1e0210df
fffb07a3fff305f2
1ff8f49e3ff8f36e
1ff8f4661ff8fc6b
00f8fdac07f806f7
0070fc5b0078fadd
0000fb3f007af5fa
c003007c00020598
c0f90dafc0730c4d
0000f83d007802b5
0000f7cc00000aaf
e001007ae003fc66
8986321b9e5c65c6
b2691715902eff03
64000a7a2000f7e6
ff83f9fafe010a54
7cf0f850fef1fba7
008004ef00f00bce
600001df00000039
67000ded6100f45a
ff070d1def070c9b
fff7fae8ff07f31e
1ffcf66cffff0a02
1f040f4f1ffc074f
ff8302ae3f020fff
fff1f25effc30442
3ff0f9eb3ff0f17e
0ff804f73ff004ab
0030fea800780b72
003c0a950038085f
c03f0ab5c03ffdcc
c03f0627803ff3bd
c07f0523c07ff60d
003e080f807ff325
c007f5fc800ff765
e07ff71ae03ff364
d0b147aa0b33d2a8
3a8b1aaeceeb96d6
c000f52c0000f6d6
f0000c21e0000c8f
6060f719f060f5ec
0000ffdf0060f99d
40000b5500000451
c385010fc180f6cc
ff87facfc787f5d8
fff7f10fff870ecf
3ff80a15fffbf8a6
0600039b3fc80949
fe01fc310e0003db
7fc0fd72ffc107a1
31e0f8463dc0f3b1
00f0f0c423f0ff54
003cf5bd00380664
c33ffb2ce3fefcf2
dc3ff712863ff22a
f07f0a2cf87f0c65
803ff363803f0da7
c03ff26ec03f060c
c01f05f3801ff404
fffffc1fe33ff044
348b78ca492b02aa
500995214a7d5366
8003f38480070596
e001055bc0030189
e0380a71e0310019
fe7ffce6e23f045a
99fffdbfdcff07af
80c108b981ff010e
0000078b00000695
6000f56140000a2e
79e00b5c7c00fea8
0000fa6673e00f85
fc00ef530000fa66
fc40f313fe000d02
10f0fabe7840071f
0038047400f0f024
43be0c14001c034f
cfff05f1fffff38a
bc1ff5e20e1ffa5b
f87f04a4fc7f09b5
803ff5d6803f0b27
c03ff01ec03ff35e
c39f009f811ff1f4
edfff8cfc6fff065
fe6b4e8569569f0c
b0722f0eed4712b0
800ffa72803ffbef
c0170991c00f04ef
c01ff4f4e01fff5f
dc3f05dffefffb86
70fff9adb83fff0e
01effd6c21ffff65
0000085e00e00145
c0000bcf0000f807
f8f0fac3e80012fa
0000090bf1f8f122
e700f31d000008ab
fe210a78ff010dc9
fdfe0632fe78056c
03bc0e74b9fc03be
cfff05c1039c06f4
1fcdf10afffff24a
3c00080c1c00fbb8
f83ffec4f83fef66
e03ffc82f03f0c37
c73ff65ac03ff13e
83cf084881fff3f6
0471fb6d8247fad5
5fa38a63d35b627c
d0d526c82e6b9e3e
803ffe76803f0492
c03f00e0c01ffc6f
cccf0634efdff946
8001fb4f98470189
f07f144b2011fd16
01fe0b4fe1ff0a5c
00ffff6501fef6ff
800709e70007fc7b
f87ff3aac00300b8
000c080bf9ff08ed
c7830fc20186074f
ff01f8fdcf03ff2c
ffff011fff1ff001
1ffff97cffff0255
0ff705490fcf0956
1e00faeb1ff101e1
380005cc18000e3c
f01fff3ff813f47e
ffbf0b18f33f0b97
dfbff48fcfbf0ce2
9bff0155bffff623
040007c703200c2f
5ce6e9f3e9be8276
f9aef2da01abcfa6
803ffb5f803ffbb6
d7fffca7e39fffe2
8c67f48d8eeffd64
200100043003fac6
f1fff744f01feeb1
87fff51fe3ff0263
06fe137707fe11ef
000709e8002ff9a8
f07f061dc007020a
81fdfcf6fffff7cf
83c3007803eefcc6
0e00f9e903010173
ffb1001bff00f46f
7ffc001effff0593
1fe006331fe40cfe
0c00f7780e60f448
f80006b43800f82d
ff9ff982f807010e
ffff08b8ffff0bbe
3f83fb2d9fdf029a
3fff0d563ffff3c3
030005d913980c3f
39cf987e87acf641
776428f49090c53a
ffdf07719f1ff563
9ef7000ffffffb97
0011fa36000309dd
e00ff6f3701e0b05
efff0cf9e31ff84a
1fff104fffff11f5
0e7e09cc0ffefa55
000ff426083e093b
f137045df007fc2e
c7fffbc6f7ff00bd
00e3006307fef02b
0000f4cb0000f8d9
ef80fa5de300fb11
7ff00cbcfff0fe3e
1fe0fed13fe00a5e
0000f312000003ef
f80705a47804f68d
ffcff4d5ff8f0504
3fc10b67ffd7f859
3f80f9271fc00cfa
7ffc0e193f300d12
138004297fccff1b
0a62f163db3b778d
3a9980992baecc5c
bfc7faa5bf8f0030
3c6104c9feff0d03
0010f2ee1000fab4
e10ff5f8e00ff982
efff0de7e3dffea3
0ff8f8a58fff0e7f
0038ff640ef8086c
f00ff84e201cf1c6
ffb7fd79f30f0e56
dffdf0bbcffbfe3d
007c07721cfe0068
0000fa530044f15b
c780ff4e8180f92d
7fe008decfc00fee
106002af3ff0f3c4
0000f302000000ff
fc07f6cbfc070b39
ffc305ebffc7f7a9
0fc0fa513fe1f7b9
0f80fb240fc00c91
fff80c093f00f0cd
3fc4f70cffecfef9
4d2366f686c335ef
beebe248dd0e7423
7e00f47e3f80fc96
7c38fd827e30fd9f
f81ff9c4780c083a
ffdf0999fd1f003d
8fe10166dfe703e5
0ef007aa0ff0ff92
100010791c10f7d2
e10f0941100cf3ac
eff7fbf9e7eff744
1e78ff589ff3ee6b
307c0b691838feca
81ff0ec1607e0d64
80c1f51081e7feac
0020ff140000055f
61f8fc4f60f0052c
0406076e020c0308
fc07f4fbfc070959
f3e1fb66f9c30b71
07e0eff203e0f833
0780f4b507c00af1
7f80f7363f00ef0d
7fe4f59cffe80269
1ada7f6fb1200585
dadf927b808bc2dc
7c00f3fe3e00f336
fc18f21b7c000dda
fc1ff8c3fc1ff743
ffff0949ffdfff4f
07f00148bff303e5
0e30fcc707f00022
780cfa923c2805bb
f3cffefff80f0eb9
87e10d29c7f705cd
0c10ffaa066003d6
f83efb423818ffaa
c3ff0f91f9fffb3f
0063f77103ff0ed4
0000ff340000055f
f3fcfbcfc07805d2
0407f2d8020ef075
f803fc97cc03f234
f1f1fbd6f8630b21
03f0f19203f0f803
0780f4b507e00c21
7e00f5763c00018a
7e70f1a4ff8003f9
9c05f284af850d91
8d445cc87bba9b6d
78000cca0000116b
f801fecaf800f18b
f807f841f8070d17
fbf1f715f9c3fcb4
03f00a2c03f005b4
000001460200fbc7
f81f0ce97808f970
fbfff6f7f9fff6a2
03e0f9f783e3f9ba
0000f47d0200f7af
f83f0b2cf81c0abe
f3ff01bcfbfffacf
03fe01ff03ff0e14
801f0d8e023ef658
f3ff0441fbff0811
0000f55f83cf0613
f803faf30803f342
fbff0a42f9fffa1c
03f80bf283fc0664
0000038203f8f598
f8000274000009af
f830fbd2f800f13c
c0f90dafc0730c4d
0000f83d007802b5
0000f7cc00000aaf
e001007ae003fc66
c001fb68c00b066c
f1f30022c00304d3
0780f36df7fb03a3
ff8308610f8002c1
fffb00f1fff3042f
3808f8663ff80a14
f003fd29300001ad
f0f90067f87b04b6
00000cc700780414
c3fbfbce01f0fb66
00f8fec303f8f8c1
0000f42b00080b95
e183fd5f0002fb71
eff9fb24e7fbfcd2
01f804dd0ff80ca9
0388f45701f80993
0e02f7320300007e
ff83fec7fc030cc6
3ef7d9ed3c06dbbd
3d02f985beaade22
c07f0523c07ff60d
003e080f807ff325
c007f5fc800ff765
e07ff71ae03ff364
80070875c03f0726
fbf7fd41c107f838
07c0f808fffff90b
0e00027d0f80f07d
7c0001de7c0008a8
3000faee78000d05
e003fc896000f5c6
f07ff522e033fdbb
00fefa8fe0fff3e2
01f809a901fe01d4
0078fa8400f8024f
000e0d9b003cfd5b
c3c7f88ac007005f
0470fe13c7f3f34f
00fc08620078fc99
03fcf69801fcf852
0600fb11038402a8
ff83fc57ac01f5a1
d5205b40f12006ea
b897edcd2f2e94b1
803ff363803f0da7
c03ff26ec03f060c
c01f05f3801ff404
fffffc1fe33ff044
870f0f38dfff07ef
ffff055f9fcf0c0a
07e0f34c9ffb081a
000009420000f488
f00006d560000efa
e00c0161f000ff7e
c0070b21c00e014c
f03ffc8dc01ffbaf
c3fffb9ff1fffe5d
01ff054801fff10e
003c047b01f807a9
803f0b44003e0778
c1ff0652c0ffeffb
0030f6cc80f3f12c
60fc057c00380955
01fefe2b01fefe02
000005c400c00b0c
f883f65200000946
1c3b47a872e61ef9
73b6b12b3873b88a
803ff5d6803f0b27
c03ff01ec03ff35e
c39f009f811ff1f4
edfff8cfc6fff065
128f0ee6b9ff0ebe
e9f3f82724e70784
01e0f10621f809d2
0300fd170100f56b
ff031430ee0005bf
ff3f0a0dff3fed90
de0ffeecdf1f0858
ff3ff5dddd1ff402
fffff432fffff7cd
1fff0cc81fff07df
073ef64307fe0428
fcfffcf40e3ffcaf
91ff08b3fdfff468
0018feb40079f7fc
e1fff31f003e03f3
00fe0836c1ffff23
00000594007cf36f
e00308420000fde5
96a6b0d40b92c77d
50e4292f9b70d1f9
e03ffc82f03f0c37
c73ff65ac03ff13e
83cf084881fff3f6
0471fb6d8247fad5
300006740948f70d
4070ff710040fb9f
01f8f5f501f80d3f
078efe2e038c016c
ff9f0797ff8f0806
fffffa32ffbf0ed2
bf0f10deffbfffc2
ffdff23eff8f041f
bffff44dfffff4ed
3ffefbaf3ffcf7ef
1f9c058c1ffcfce6
ff7fffe11f1ef73e
3ffffd3afffffe44
001e0d44103efc09
fcff09af803ff04b
00fff795d8fff263
000eff24007ef6dd
c03f0db40007fdbe
f3dca0cb04bdcb3b
4f9d378fcaeb6c16
ffbf0b18f33f0b97
dfbff48fcfbf0ce2
9bff0155bffff623
040007c703200c2f
fffe0e6efffff80e
9fff17281f30f50c
bffefa1cffff086d
0046ff4e07de0d78
0000f9270000f927
60000db36001f99a
6100ec4c60000db3
e7c302ef43800c86
3fc0fc6d4fc0f33c
3ff8f62f3ff0fa02
1f80f4753ff8f3ed
7f00f4661f00015f
fffffc14fffb0848
1e9e09c53ffefe3f
fcfff4169e3f0341
007e00a3f8fff673
003eff3d007efd5f
c03f0499803f08a7
84a704e77eb279e2
07d44cc29c6a730d
ffff08b8ffff0bbe
3f83fb2d9fdf029a
3fff0d563ffff3c3
030005d913980c3f
ffdf167cfffff58e
3fdf09a43f9ef908
3cff07f5fffff255
0060e93410eef315
8000fd050000ed59
e000eda9e000fd08
c1c00804e020f544
87c0f3bfc3e000d8
0f80fbcd07c0f3ef
7fe0012c3fc0fabd
1080015a3fe0f98e
6000f7640000f879
fff8ff3fff800bf7
3e4e08717ffc0cba
383109483c07f893
707f0a1ff87f0d54
803f0201007f0851
f83f04de803ffb0f
5df7efc47922b3cd
bd2a508fea85d9a3
3fc10b67ffd7f859
3f80f9271fc00cfa
7ffc0e193f300d12
138004297fccff1b
ffc1f26d1fc204a7
3e40016c3f80f25a
387814ae7c70fe30
003cf2e5107814ae
c00f0a4a001e028c
f01f0601e01f02c0
f1ff055cf87ff17a
07e0ff0883ff0c72
0600f64407c0f33f
7ce005b70c00f18a
0000f2a478600a6f
4000f63900000c06
ef800a27e1800528
3e0007af7f8003da
fc11f0d97c00f9bd
ffff02d7ff3f0ac4
9f1f0be9ffff0589
ffbf06129fbf04f5
2cbfc1b1faca2558
3b2c09d5750257e0
0fc0fa513fe1f7b9
0f80fb240fc00c91
fff80c093f00f0cd
3fc4f70cffecfef9
0780f8121fc00b97
7c0010920e00fd70
f838150e7c201448
f03ff2f6f83e150e
c01f1633c01fef13
fe1f0815c61f0e65
f9ffed37fc7feff8
07f8f70a93ffef3b
000001c403e005b6
e020ef8b0000f1c5
603c009af078f803
c047f3d5000e0926
80010931c0c3fd51
6f00f29201000b3b
ff8703787f00056f
fffffe58ff9f01ad
3f8f0a43ffff00f7
ff8303673f870c99
b3e9e93414533092
0c770a9220063b47
07e0eff203e0f833
0780f4b507c00af1
7f80f7363f00ef0d
7fe4f59cffe80269
00800c803ce00c29
2000f9ab0000f133
e11f045ae000fede
ff3ff4c9ff3ff451
df8ffb09ff9f0f98
ff070784df07f7be
fffff483ff3fe830
03f8fa8fffffec67
0000002400f804e6
c01302ef0000f105
f03ffa9de03ffb07
c1ff0678e07ffefa
83c3fc0181e7f746
8780f5140180f37f
ff81ff6acf80f6ec
7fc1fb9aff830258
3f0000017fc008d6
7f80fb863f800723
ca490fc1afdee6a2
fc40892aa5c1e2d1
03f0f19203f0f803
0780f4b507e00c21
7e00f5763c00018a
7e70f1a4ff8003f9
0040f4f17c780aeb
0000f99b0000f153
c1870841c00301a9
fffff539ff9ff4d1
bfcf0d8fffff0474
3f810fb13f8303a1
fffff4a3ff8102bc
03f8fa8fffffec87
001c0f26007cf578
c01f03bf000e0ccc
f83ffb9df81ffa17
f7ffffd2ffff0e5b
07fff3f803fff8a6
07c3f65403c7ffce
0f80ff7a0780f74c
3fc0fbba7fc0f651
3e0000113fc00776
7f80fb863c00f32f
4d851bbb23c5ac4e
ad5df367ca9e3b2d
03f80bf283fc0664
0000038203f8f598
f8000274000009af
f830fbd2f800f13c
f83e08857838f573
f83ff5c4f83ff849
fbc706e1f9cf076a
03c00e9a83c30283
08000bce00000148
79c0ffcf78000759
03f00c887bc00fa0
03fcf28303f80594
03fef66a03fc0386
880f07eb801f0fc6
f81ff887f81ff8b7
03ff0bacfbff0ccc
03feffff03fe01aa
03e2fe7e03fc08be
0000f4370200015f
71c0f9c67bc0fb5f
0000086302000851
f800f67108000187
0f0537eed96f7019
4ac25696856c8f61
9241e3a8879b3a98
8d99722a369dbe4b
ff03ff683f0000c4
fffb02dbff83ff2a
1ff801a7fff9055a
1f88019a1ff8faf4
fff302591e00fef5
3c000855fe0b01af
fc03fe9af8030477
f9f3012df803fdd2
03f8fdacf3fb009f
0000fd7f0208f560
ff0303cfdc030b2f
fffb04b4fff303c3
1ff8fa5f3ff8f9ff
1ff8fa471ff8febc
07f8ff4d0ff804c8
0070feac0078fe0e
0000fe0f007afb5b
c00300ad000202d9
c0fb094fe00308ae
0000fc7e00f801d6
0000fc3d0008068f
e00300abe003fe97
d97d59d0c66a1fbb
9d956a6cb65c95f0
7e0006153e00065b
fff1fc18ff83fc9b
3cf8f7747ef8fa51
008000ca08c002ef
6000f98b2000025f
6000fb6de0010587
e3030a2ce103fb62
fff7fcd9ff03f8ef
1ffcfa5dffff06d3
1f06089f1fbc04ef
ff8300efff07011f
fff1f8efffc30223
3ff8fb0c3ff8f5af
1ff802483ff801cc
0078fd1d00f80773
003c0526007cfb5e
803f0686807ffe9d
c00f02f8800ff81e
c07f0334c07ffa7e
003c048f807df876
c007faed800ffbc6
e00ffc57c03ff945
0fe5338d85be0822
5d9f7afda4324fdf
7800073f2000fa7d
fcc0f991fc0006a2
0060fc1e7860fb0a
000001c20040fedf
4000f93d00000606
c000f950c001fb4e
c383fcafc187fa39
ffff0453ef83083f
3ffc0556fffffbb7
370408ff3fcc04da
ff8300533e0301da
7fc0fe73ffc103c2
3fe0004c3fc0f7c2
077000383ff0f527
0038f86e007004a3
c03efbcd003c01df
c83f0516c43ffd1d
c03f00b8d07f07d6
c07f0094803f0978
803ff87fc07f03dd
c01f0304803ff8b5
e17ff5f5c03ff455
3d9eff5c2e0a8596
c962f453d33cc341
c000000a0000f695
e021ffaae001029c
4030fd3fe0300592
e03f067ee03ffb35
c03f018ddc7f059f
f0ff10ec803ffd5c
81c30294c1cf00ed
0000fd7800c006bf
41c007bd00000a2f
0400fbc77bc00986
fc00f7b40c00fd47
7cc0f694fc4007a3
00e0fc3f3080f997
00b8025540f0f4f5
e1be0765003c010f
e7ff0312e3fffc73
bc3ff9038e3ff5eb
f87f02b5fc7f0546
803ff8b7803f05b8
c03ff53fc03ff84f
801f00a4803ff675
fffffb5fc71f0254
305786376f05008d
c54d9e0d366e0cd2
c007029f8007fbd3
c033002fc0030592
c01ffbc5c01ffa15
ec7fff1de6ff043e
801fff55b81fff85
f1fffeb5e03f102c
03e7fc0ec3ef05f4
0060087f03e0fa36
80e0fc5200000e39
0000047cf3e8f833
fe0004930000057c
fe600609fe0107ca
1070f3d5fc60030d
0118002501780b71
479e04d5031c0375
5fdff4ebdffff65b
3c1ff7c30e03fadc
f87f0075fc3ff487
803ff6a7f03f0728
c03ff31fc03ff5ef
83df04a981fff947
affff31687dffeaf
758a3eb2e7629bc1
8bdcfec3d1ea6996
c03ffebf803ffeb7
e07fffabc03f00f1
801f0068c5df0515
c037fdfd900ffbee
e00fff94701b0ab6
f7ff0444f13ffd05
0ffe0d9fcfff0de6
0c7e09bc0ffe0176
80f702b9000ffcb7
0000031cf1ff063e
e70309830102041f
ff3bfa4cff03feed
ffff00bffe7ff4f2
93bffa9bb9ff0276
efff00c287bf0565
3fc0fbaafffff57b
380002fd1c00fc29
f83ffcb5f813f9df
e13ffb63f03f04d8
c73ff86bc33ff3af
03cf02099ffffa84
07c0067a03c30399
10b1d3b55f57f0ab
d0afadceab8b5a09
c01ffd8f803ffec7
dfff0882c3bf00e1
bc7f019fdefffad7
8011008710030a1e
e10ffee4e00f0eba
ffff0baae7fffc75
0ffc01069ffffb7f
083c0a0c0efc086b
f07f050e300efbe7
01cdff17f1ff062e
87830a33038604cf
ff01fcce8f01ffed
ffff00bfff11f9df
3fdefc5dffff0266
0fc006441fce0677
1c00fdbc1fe00382
3000032d1800085d
f01fff2ff003f94f
ffff0669ff3f0878
9fbff95fdfbf07f3
bfff0997bffffae4
03e0066a13f0093f
9735409592fa2556
b83026c818abff1f
ffff0091bdbffc4e
86dffde5ffdf0662
383ffabf002bf73c
e01ff5e26002ffb5
efcf0224e30ffc94
9ff303e4dfff09ca
1ef007a91ff0ff91
181810781c10f7d1
f07f034e700eff0f
83fffed7e3ff01be
01c3012903eefeb7
0000fc2c0000fe2a
ff80fe5eff00fa3f
7ffe001ffffd0384
1fe004c43fe0087f
0400fb890ee0f939
f80605553800fb0e
ff9ffcd3f907006f
ffff0459ffff06ff
3f80fe583fdf017b
7ffc0a4a3f7809d3
03f006df3ffc01ac
00ef66c852d2fe99
600c1134cef5930d
5ecffb851f1f04f0
000104ee1ce7ffbf
601808460000fbe7
e19ffbbbe01ef944
efef09f8e7ff075a
0ff003a38fe305b6
2c30fcc60ff0092b
700cfa9138000e4a
f3bf02fef10f0ba7
dffff83ccfff011e
00e000940cfe01d9
0000fa1c0000fc4a
e780fd4ec300fda2
7ff007ddffc0ffaf
10e0039f3fe0066f
0000f9030000034f
fc0ffcbc780efa3e
ffc7f9c6ff8f0335
1fc107a8ffc3fb5a
3f80fc381fc0085b
7ff809ca3f00f97e
3ffcfc1dfffc018a
e78ef9212398859b
28c3cbbb8aa4e889
fff00a22bfa0ff87
3808fc65be78ffcf
f01ff2221004f7bf
f3dfffa4f1dff6b5
07e102b787e7f5cf
0cc0064b0fe00183
000001450000fbc6
f10ffbff4000f89b
ffffff6effbff7bf
1efdf64cfffffe1e
007c04931c7c00e9
00c6fc94006ef6bc
8381003f8183fc3e
7ee004bfc6800a6f
31f0feaf7df0f7f5
0000f7330008ffcf
fc07fb4cfc0707ba
ffe3037cffc7fb1a
07c0fd4237e0fb6a
0f80fd8507c00842
7f80fd773f00f79e
7ffcfe2cfff802ca
54e2bd81c18d553e
00086ae54834cc05
7c00fb3f3e00f9a7
7c1f04267c38ff13
f81ffce4f81ffcc5
ffff070affff06ea
07f0029907f311ee
0c70ff180ff004db
300009aa08200397
f18f0612f00ef92f
cfe3fd9ef7dffd2e
0c30019b0ff0fe78
787efe533838000b
83ff0a22f1ffff6f
03c1f91183efffed
000000b50000041f
71fcfe5f7878044b
0007f929000ef796
fc03f90cfc03051a
fbe1fd57fdc30692
07e0f70303e0fc04
0780f9f607c00672
7f80fb773e00f54e
7ff8f8edffd006aa
0431e506e769163f
0d277fe72eb5a7ec
7800089b00000b7c
f80cfa65f800f9dc
f80ffdf2f8070898
f3fffac6fbff05ca
03f0070d03f80485
0018fc550230fea8
f80f095a781efce1
fbe7fb48f9cffb13
03e0fe6883e3fe9b
0010fa0e0000fcdf
f9ff083d7818005b
83ff0922fbfffe0f
03ef029f03ff09e5
0800fee50000027f
fbff03d2f9f90642
000602df83ce04e4
f803fec88803f943
fbf90773f9e305c2
03f8081303f8fb24
0000039303e00762
78000285000006cf
7800fe83f800fa4d
c0fb094fe00308ae
0000fc7e00f801d6
0000fc3d0008068f
e00300abe003fe97
e003fdf9c003042d
e9030334e003fdf9
f78b0234f3f10093
ff0305be0780f9ae
fff3022fff830512
3ff803f5fffb0072
3c00011e3f88fbb7
fcfb0397fc03feda
007802c5f0f900d8
01f2fe2700000548
07f8fc82c7fbfe1f
0078f7fb03f8ffd4
0002fd920000f99c
fff3fe63e103fedf
0ff8066afffbfda5
03f807441ff8041e
030000ff03f8f938
ff8304570702fb83
440ce6284d245ffb
755cf616a5d34be5
c07f0334c07ffa7e
003c048f807df876
c007faed800ffbc6
e00ffc57c03ff945
c00f026dc00f03c7
c103f9f9c0070446
c7cb00c4f3f7fd92
0f80f55e0780f70e
fec101af7f8003e2
384007267ec0014f
2000f9873000fdcf
f87bff7e6002fd1a
00fef833f07df9a3
81f7051900fefd4f
03f8011f83fb07c8
007cfdcc00fcfc85
8007ffef000e07dc
e7f3f8efe187fbcb
0cf8fe2ac6f1fea2
01fcfc5300f805b3
03cc012901fcf8e9
8f81f8720380f738
e12b2aa2436b2007
9feb0b20828ad202
c07f0094803f0978
803ff87fc07f03dd
c01f0304803ff8b5
e17ff5f5c03ff455
832f08f9e3fff8cb
dfef080b80070196
07e8f897ffff025f
0600f97907c0f9d9
780003d90c00ffae
7000fedf7800ffbf
c000003d600006e6
e03bfc1fc0020632
e07ff733f07ffdee
01fff72f80fff6b3
00f803ca01fb02a9
003c03a9007c020c
c00ff47a001e06a5
c3f3f70dc1e70383
007005c60060fa9d
01fcff4300f802dd
03ecf8b301fcfdcc
008004f703c00413
85b6c0466afc0ad1
a5d676d5dc27b6f7
803ff8b7803f05b8
c03ff53fc03ff84f
801f00a4803ff675
fffffb5fc71f0254
9fff027ffffffbdf
bdff14191a8f07d7
01f8fb96ffff00af
0000f78901e0f727
ee0002cf000003d3
ff3df5d1fe0001b9
df0f05e9ff3f06ce
de1ff923df07fffd
fffffc1efd3ffa8e
87fffbafdffff943
03fc023903fff4ef
003e002c003cf852
f9fffa09c87ffd95
80fbf47c81ff04a4
003802440010ff65
c1ff0004e0fef8bf
00fefd0301ff05b7
0000fe3600e00395
972dc0c298fb64be
92511448c6d5ede0
803ff6a7f03f0728
c03ff31fc03ff5ef
83df04a981fff947
affff31687dffeaf
3dc8f26caffff87f
3062fc5f380003c5
01f806ef41f1fef2
0380fffd01f8f9f6
de8704870200fb28
ffbf07d3ff9f0398
ffbfff03ffbffb53
ff1f01ffbf8f08ff
fffff93effbff71f
3ffff9cffffff9ce
1ffefd071ffefc4f
0e1ff98f073e0039
ffff0005fe7f0052
0079fd5ab9fffd3b
003ef53c001c0815
e1fff6e4e0fffb94
00fefafe00fffbc6
0020fc98007cfc98
a37e7bc52d5de9b0
fb29cf68546a0955
e13ffb63f03f04d8
c73ff86bc33ff3af
03cf02099ffffa84
07c0067a03c30399
0c00f82c0e000b96
7f30f97d7f20fb9b
fffc05befff9f956
07fe07491ffefc6d
0003fc280006003f
7001fc9ba001ff99
700008c470010974
410008776000f49d
ffd3f5ff4380fa4f
3ff8fcc37ff8fd7c
3ffcf76e3ffcf9cf
1f06005f1f9cfc77
ffff04493f17f8ef
1ffefeeffffffd25
8e1f01c2001e0b43
fcfffb24fcfff9f7
007eff0f00ff0652
003f04a8007eff2e
8544f6338af6596f
acfe091373f4b573
ffff0669ff3f0878
9fbff95fdfbf07f3
bfff0997bffffae4
03e0066a13f0093f
0400f8110600fb4c
f0921091fb9e0aaf
e9ff060eadff10a9
01eef30701fef736
0000fc980104f50c
fe0107914e01ff7f
ff2003fcff0006d4
dfc0fa0fff20f12b
97c0f7bbdfc0f8ef
3fc0fcf30f80fe5e
3ff8f8be7ff0fa6f
1f00006f3fc0f8d6
ffb001bf3e00f957
7ffefe5ffffdfc95
1e1f01a23fdefcdb
f87ffad4bc3ff8a7
007eff0f707f0682
803f0488007ff966
217bad4e58bca575
d226a3e4b50fc031
ffff0459ffff06ff
3f80fe583fdf017b
7ffc0a4a3f7809d3
03f006df3ffc01ac
00000c80020001f8
f041fa0ef8030125
0170039f0060fb22
01f8f5b601f8f556
078ef9ff01bcfd4d
ff8f0058ff8f0037
ffbff7e3ff9f04e3
ffef07effffffb63
07c0f9dfbfe706cf
3e80fbbe0f80fd6e
7ce0fb9f7fc0004d
0000fc5a004008b7
e78007780000fa55
7fd807abffd0ffdf
3c00fbc43e4405a2
f8390805381104f9
c37f0572f17f062f
873ffd1f833f0172
f69ce87d9bff96c6
f295110daec7a943
1fc107a8ffc3fb5a
3f80fc381fc0085b
7ff809ca3f00f97e
3ffcfc1dfffc018a
00000c310208015a
ff25f649ffff0bad
fffff4f69f3001ab
9ffef8cdfffcf92d
00c6fb9f07de0209
0001f8780002f8d8
700105e46001f8db
61e0034560000414
03c0f7cf63f8ff37
0c00f7db0000f9c6
7060059f786003d8
000006370020f8f5
c0800349c000f99a
6700f963c381fc65
7e00fcae2f0005df
ff1f06b5ff00f578
ffff02faffbf02a8
bfbf0306fffff6d4
0172d545c69f16f4
50d3af7b629dc277
07c0fd4237e0fb6a
0f80fd8507c00842
7f80fd773f00f79e
7ffcfe2cfff802ca
10040ab13e0c0946
ff9ff889ffff0a1d
fcfff3d63e9f0115
03fefa1b79ff01e6
0060ef3500eef4f6
0000f9260000f03a
e000f14ae000f9d9
fff002bbe300f515
00e003a7dff8f9eb
0000f7a6000001f5
f038fbc4e010f67c
c06f0589e03e012b
8043feb2c06ff906
0000f43680010512
ff0003af4300f783
ff9f00feff8702b9
ffdf0018ffdfff59
3f80fec73fc006b4
43772cfebe477285
936a63d39426f384
07e0f70303e0fc04
0780f9f607c00672
7f80fb773e00f54e
7ff8f8edffd006aa
3c0409703e0cf8dd
fc01fc70fe43f3ce
7040febf3800fb1c
01f80cab00700a2f
003cf4e60078077f
c00f01bb001efd7d
fb9ff071f80f0376
fffff498ffbff984
01fc02d7fffff2bc
0002f5b6000400a5
f83fff2ec01f025f
f1ff0103f83ffd1e
81fffaf7c3ff0499
0180f93f83fffdd0
c780fabd8780fa35
ff810129bf80ff9b
7fc004d77fc0fe0b
3f8004e43fc00072
05a757e3b5add08c
65926d482531c7a7
03f8081303f8fb24
0000039303e00762
78000285000006cf
7800fe83f800fa4d
780406c47808fad4
f801f983f803fc3a
f8300ad9f8200793
fbfff7b2f9ff0199
001cf2e483fc14ad
f81f0b54801e028b
fbcf016bf81f0a49
03f1faa4f3c7f7c2
03fcfabf03f8fd7f
000f083d023e0a37
f81ffd38f81ffdb8
fbff07bcf83ffd3e
03fffc27f3ffffd3
03ef002f03fff919
0201f96803c7fa45
79c0fd370000023c
03c005e573c0fd0b
0800f80f00000288
9eaa7858f561defb
e30e6cf1112cbc37
