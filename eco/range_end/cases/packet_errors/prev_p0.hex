4389ee9144377d72
3369d8904d48dc21
3ff8fe9b3ff8e9b9
07f8fe193ff8feb6
0e00150207f811d8
f803fcc91c021277
f001f784f80b00e7
c001f0e3f00b11f6
c071f165c00bf83c
0188f10601faf144
c703040d0100ecd1
ff0b11f0ff03ff0a
fd0b16f1fe010d75
dffbe949fbf1f2aa
0ff8fcef0ff8f1b0
3ff8ea911ff81099
3e08f24f3ff8f1a0
fc73037b3c00e7c7
11f8160df9fbf3ad
0000f7000188ff59
fc03f7f6c603fc5e
f001ed03f8030a2c
01f8e70c01f80f8b
0000fe2e0008175b
37dfba3436d4aaf8
f7451ebe856a676b
3ff00c8f3f80fed1
1ffcf1077ff813de
0f00fe5f0ffc0475
fc07f5863e0000d7
fd3f1617fe0fecce
ff3f044fff3ff260
feffe88affff135f
91fdf636bdfff1b9
0382097e018e0b4d
fe0117fac7030ed4
fffffd27ff0112dd
bfff0b48ffff0992
0fc0f5341ff8e9db
3fc0f97a1fc0f89c
3c00fb323fc011bc
fe03145e3c00fb19
fffffac1ffff0a48
0000125e01cc0359
ce010820000018da
ffbfe723ff3f15d5
03fcf7c09ffff463
0004105c000c08d3
380d01294d2cf056
5b78dec6b22dd8a3
7ff013b33f80f945
37f80fee7ff8fc3e
0000f37600c00c5f
fe03f0de2000fc4c
ff9fea0cff0f11ef
ff9f0530ff9feaaa
fe3fe70eff1f0200
79ff03277cff0aa2
03c2f62b01ee1130
0c00f5d70200f655
ffc00da2fc00fdb7
3ff0ffb8fff50a57
07c0f9430fe0eb6e
000017af00c0ff50
7800066220000cc2
ff0301be7f00ffc9
ffffeff5fffff16e
17e6f66b3ffc0f51
9f0108430f80fce3
ff9f18d7ff9febfa
19ff15d8bfff0d30
000ef567001e0df7
f97b962009242a99
760e647e5bad9fd7
7cc006893e000c64
30f010837cf0053e
000011f10040100e
c000ef0900001203
fc01f2c5e401f6e5
7a800a61ffc3fb0e
6800efe93400fe8d
ffff0faffc38efee
03eef02c73fefa30
00000fac0000f3ef
ffc1f5f4fc00f44d
1fe0026dffe0ed71
03e0056101e0ec65
0000fff500001405
f900fdbb00000687
ff83144ff780155a
fff9f93eff910ad1
3ffeefb37ffce9a5
0681fa5f1f86f2cd
ff8101313f81fe87
3dfcfe263ff80fc2
00061483101c0880
e568026063df349f
470f2ea0ac758d4b
7c00059420000a98
7078175ff8780b54
002efc02007cfdfd
8003ee7f80060ba3
c801f444c0010a37
f040f5eff840ead8
0000edcc0000fd5b
fffdf90cfc000556
03fe12c9ffff186d
000003b80104ee65
ffe315f7ee030765
39f0144ffff1f1af
03f8ee4003f80265
000e06cc007c09ca
f1c7fb328007f977
03810e0ae183e96e
7f80138d6e00ec24
7ce00be07ef808d9
000002a000c0014b
4000ece20000f67d
7ffc0b7f3e10169c
110e0b357c1e0926
d0232d69bb9b2688
8389541341bcba72
4000f4bb0000f963
f07ff18ef03b1155
81ff1381e07f039a
802f164080ff16f5
c0030a5380030cdc
f3fd189ef023f536
8703efa7e380f6a1
fffb0ff9ff03ea2f
3ffc07f5fffdf69c
0006134601ccff88
ee030d268403f840
38f8125efc31ed60
03fcef0c73fc0153
000e0adf047c0bc4
f0eff23f8007e72b
0040ef2ac0c3fd5d
0000e98d0000f3ea
607002c2e0200315
0020045f2068f102
c02012c10020fdbe
ff78f1213f00e7e2
3f86fc9cff0cebf2
8f6ddd8197eb4aee
4eb5c73873f46a77
c003f7458000f529
f1ff17afe01f166d
87ff1131f7ff1889
007fee1580ffe7e0
8007f9bc0007ff9d
fffff1f3e11f1698
0f870be2c7cff45e
ff93eaf11f0312af
7efc1740fff914f7
000612f110ecfb47
c0010d55000205ba
f8fc0a38e0111855
01fcf7c0f1feec63
000ef6ea003cef43
ffff148ee03ff59c
0062fa26c07f169d
000018cc000003d7
c030ff44c001115c
f07f0ed9c03efc5d
803feb7ec07ff18c
7e00053b2380f96c
7ec60090fe89f5d8
e40e67d71813b077
000ddc8074e5bf98
c00f0368800fef76
ffff10d8f11f189c
0cffe779ffff0bb2
003ee74700ff00d0
c00f020e000f0eca
e7fff8b8e3ff0aae
0fc005b387ed0c23
3e00eadb0f80fce5
7c7811adfc300d7d
006effdf307cf70a
8003022a0002f63e
e07ffa96c0010eaf
01fd0b5ae0fff4a5
000cfdc200181135
ffff1827c73f0552
183fe7fbfc7f0e66
e07fed4a903feda7
801ffc9dc03f03f8
ffff0bbfc03ff58b
803f14f9fffff216
0000eceb03c002cb
fc0011a50e00f817
f61eed953021c893
3eafa49ca9f5d803
c00fe78a801f1552
ffff07f8f18f1714
007818e586fb05b8
007efd8d007c0869
81cfe80e001f09dc
87fbf0dcc3f713bd
01c0110b01e00bca
0000f76100800d11
fc3810816c00ebb0
f0fefee5f87c0f51
810fead5807ff157
cf7fea368107ef71
9fffffcafffff406
018ee8610efef856
d63bf5f78a97fa6d
781e117efc3d15f3
f0ffecadf83f0008
800f0bf4c0ff159d
ffffeada831fec89
0f3f1689fffff899
000012e980e0eb55
ec0117870000ff06
6eabe66ddd310297
943facbf61f425ff
f80f08bdbc0f12c5
e7f3f666f3e700b0
0038f5fb0030fb10
f8ff16ea403e0ee0
81fff06afdfffbcb
00f1f3b081ff183f
00e0fc4901f005f6
00001182004002bf
f0111668000017ad
fffff1a2ff3ff9c4
03ff07dafffff4ee
8fbf068d879ffa2f
fffff878fffffb52
3cee04b13fff070a
1000f9c11803f87f
e01cefc40000f93b
ffff12deff3feab9
038f1201ffff051f
dff3001b0787f12b
1f9c0fe0fff9e7ac
0004fed980ff0894
c001030a0002e7c7
95a04c677b20f475
a2093b1732652166
f84ff1753c0f04cc
83fb000cf1f71480
0a1c0948043810ae
fe7ff114ff9f14ea
007ff150fdfffc0b
0078027b01ff0736
03fefdd201fced94
0006f437007ee93f
f803f56680031237
fffff30efc17f667
3ffff46fffff0a3d
07c0f9d907c7fa14
0fd0f27e07d010f1
3c60ebfa3e38ea29
3000f3697866e796
c007ebf68000f7be
fffff08ffc1f0f20
3fef183effff011d
0fc10d130fc7f9ec
3f8001a83fc0f29c
807ff33d807ff29d
80030aff00070f0e
9b25ba4ddbec054f
bff371680534db6b
fbff137b00001593
03f9010ef3ff1691
0a0eeb38000c118e
f837fbe770070c38
fbfdea2a783bf32c
03fee88e03fef4c4
83fe04a503fe0539
080f0eb1003e0b5f
f807e95df807f0db
f9d10407f803ffae
03fc0fb3f3f81838
03e0f49603e00e0d
000005fa03c0f5c4
780014890000eb14
f83f0488f83e0704
f00704affa0ffb4e
f9d1101bf803f1f2
03e81592fbf8045e
0200f8f003c0121f
7800052400000a51
fbfffd96803f0bdd
800f1272f3ff0008
fc03f328c603f29e
f001102af803ed0d
01f8f6b601f80d31
000006d000081494
f003fef3e003071f
fe0301f2f803ee8b
fc030109fc03ed64
d3fb0949f9f3ff94
03f800cc03f8f79b
0388eb2003f8ff29
ec03e84e000017ed
f803f6e1fc030568
f003fb97f8031303
c401fdd1f30b0b75
fffbfbe3ef7314d2
068801e71ff8fd19
fc03ecd60c0014cd
f00bff99f803f372
c3fb0dd4c1f1fb9d
0ffae90007f01364
03fafd6b01f00924
0780133807f80692
2458eaa18e6cdedb
34b04c3cc186ee43
ce010c1e00001560
ffbf0298ff3ff1d2
03fcff5c9fff0ab7
0004f57a000c15f2
f007ef0be80f1563
ff03e809f307f4ea
ff3f18a2ff070719
ffff18d0fffff225
07fc0fba1ffc1554
0048f88c01fc0a52
0000fdb50000eafb
f807042de803fc4d
f1b7ee09f807fd20
c787feb0f38f1121
fffff3d6eff7f71d
0000ff64bbfd14ba
6000f83400000e63
f1ff11edf8370cb4
87fff77ec3ffe8af
0cf810ba00f0ec9e
00fa054900f4016d
00000da000c0f110
f51b61833d70eb06
f5dd0eb2c355a66e
9f010c860f80e932
ff9f11d6ff9f1388
19ff1756bffff07f
000eede0001e0893
f987ffefe00fecdd
cf03f5a9f787f49d
ff03ec17df01e7a2
ffff09e4fffff9d1
1ffc0da93ffc13e4
007c0b1900fc0b67
0002115e0000f8bb
ec07ed0fc003054f
f9ff16f1f80ff616
03000c65f3df14ce
7cf1071a0e02f1e7
000009a878f81823
c00218e00000171e
f1fff301e83fec50
03ff0439e3fffbe2
00380e3e0070ef93
007eee340074f602
0020135e0078f438
25d1b03f9f7a43d5
15dcbe2383cc4f12
0681153e1f8606a9
ff81e9383f810a76
3dfc18de3ff81083
00060df5101c0520
ffef0df6e80fe808
0781f466ffc71716
ff00f3e60f00fa4b
fff0e977ff800ff0
1ff8088e7ff8ebab
00fe00c3087cf2c7
8007edf901fee755
cc07f4bc8007e8db
ffff0ea5ff0fec6b
078013e9ffff12e2
dc70fd7d0e001201
303c0b27f87c026f
c007ffb8000e08aa
ffff1744ca1f002d
00f8ee44dfff09ac
003af89600340329
e07f012cc03feeee
803ffbb8c03f1773
37f2f2bf5e8ba28f
0139e86c91fbaaa6
0000138a00c00be4
400013050000f289
7ffc06323e10039b
110e06b97c1ef80a
ffff114aff0717d6
07c0046cffe3fee0
0e00f9db02001777
ffe00e34ff00fe49
3e3806307ff0ef24
79fef4a13c3cff3b
03ffeb11f3ff0d63
8f03ec1703030c0e
ffff0823ff870659
1fc4ee59ffff0318
3c100eba1e00ec47
f97f0b73fc3f0572
8707f01bfb1ff1fd
ffff1842cfbff8ce
107c112afffffd16
001e1736003cf852
ffbf1710c13f0770
dfbff8a4fffff529
0f5b57cbb69c39ea
8df17fd1867d7d32
002003e3206801a8
c020ee890020ea62
ff78187d3f00fb7e
3f86fb4dff0c0de7
fff30fe3bf830d86
01e0ea5c7ff9089e
0000fa9500000d30
fc001362ec00fb33
7c10f6e1fe101094
fffeffec7b1c0a2d
07fff575ffff0de6
0783fd640386eb66
fff10457ff8310e8
3f800ba27ff80989
7c00f9063e000898
ffffec12ff1f0c36
9f8709a9ffff05c5
fff1148d9f8711e6
3e7c04df7ff9ebd7
919ff49f183ef1db
ffffeabdf79f17cf
3f9f007effff027d
cc8ab1bf8bf0a6de
a3ea1eb695ad6b90
f07fef1dc03ef934
803f00f4c07feaa1
7e00e9902380f8fe
7ec600a4fe89f617
3070ec917dc303a9
01f8fc9301780a1d
0000ef6f02040d81
f801fc5a8801fa17
f000fd74f8000f23
e3fff3cfe180f471
07fc0119effff7f9
008002d608c41856
67c0145b018017c0
3f8000586fc000e9
7c00fb413e0005b9
fff7f209ff830fa0
3fc0fa8bffef1534
3f0002573f800817
7f7ceda67ff81200
3fcffce93f1ef6c9
1fc3fe1fffc7f3b3
1f800aa80fc0ee67
2519f44030aecd3e
3c8747d65af070c1
ffff051cc03f135c
803ff45cffff068e
0000ee0603c0fccc
fc00f49e0e00f0e3
78300d057c20ffd5
c3fc0fde51f8fa46
0406126707feeb0d
f803feef980311a8
f00118b8f8030342
c1f1ef78c1c70b46
06f80c9703f81102
30c009c40c6c087a
0040037000c0f80e
0000f3c500001692
71000c786000038b
ffc1ef03ff830e96
1fc0ed597fc00558
3c00e7181e00ed86
ff0014e87800fdbe
ffeffc5f7f8cef37
1fe0f7e8ffe30e3e
1f80ed980fc0e844
cd822511a3bba577
16a8e97aaefdfa7d
ffff0368831f02a4
0f3fefacfffff5ec
0000f05b80e008ec
ec01f96100000959
f9fdefc6fc390ae8
87fe0a0af3fe04f3
0e04f65207be0730
fc07f12d7c07ed4f
f87f04b1fc3fed36
81f3f800f9ffed57
0010ef9d03f8f220
64fef846003c0471
00e2f1d160ff1393
800009a500000cbe
c00017a6c0000c31
efe1eb4ce7c312b5
0000f7053ee0fa53
600000950000143b
f78011a0f900e79b
ffe0060effc0faf3
1fe00e9d3ff01354
07800a2b0fc0067d
920278e699d6b021
27f4ec69d6564285
dff3f1ca0787f3e6
1f9cebddfff90377
0004f65c80ff09ae
c001fa9e0002f355
ffff1350e0030b8a
07ff1143ffff0dd6
0000f8a60788f87a
fc07fa817e06fbad
fc7f1215fe1f18c2
91fffbcbfffffa6c
0000f01800fe02c0
c07f139400181484
007f129de07ffdc5
002feebb003fee22
c0c70f5fc04ffd8f
8060f5c680430ae0
0000f5410060eb28
e000fe8000000778
f7c3ef32fb87ef31
1fe00962cfc10c4b
1fe0f2ff3ff0ef57
0000e8ba00e0f490
85682ddab198b31a
79275d13ab4aab15
0fc1ef980fc701be
3f80083a3fc01370
807f0406807f0e6f
8003f0e100071333
fffffab0c0030bf9
03f8f32affffe87e
0000124300001366
fc03080f48000af6
fc37fcb0fc031373
ffff0b27fffffd62
01fcfcc503fe0639
803b022b001e0d8a
f83ff5cac03f0cb3
c07ff644f07f1799
81ff112781fff8ee
0071e88680230289
801c14218038e76c
f0070743c00eedcc
f7e3efe7ffeff1fc
07e0110d07c00d06
33f0f7c30ff00cbf
0020fc5f00781270
adbb299c43c4386b
aef973c226cc11d1
020012f103c0101f
780008840000f0b4
fbff120b803ffd9c
800f071af3ffe7a4
fbf3ee238807f1a5
03f80290f3f9e9c7
0004eef403e814df
f801022c8802120a
f8010d86f803148a
fbfdf93af83b137a
03feeba673fef6ee
021f05e303fff76e
f83fe755801fffc8
fbfff7cef83ff8c6
83fff125f3ffebe3
003f0060023f099d
f01fe728fa3fe8ba
f9c7f2cbf80ff0e1
83e10373fbfffed3
0000146003c0f6a0
7bf8005309f0e7ce
003eea6a03fcf4a2
b77a74d4b1f7d15f
63d5337fada34229
4389ee9144377d72
3369d8904d48dc21
3ff8fe9b3ff8e9b9
07f8fe193ff8feb6
0e00150207f811d8
f803fcc91c021277
f001f784f80b00e7
c001f0e3f00b11f6
c071f165c00bf83c
0188f10601faf144
c703040d0100ecd1
ff0b11f0ff03ff0a
fd0b16f1fe010d75
dffbe949fbf1f2aa
0ff8fcef0ff8f1b0
3ff8ea911ff81099
3e08f24f3ff8f1a0
fc73037b3c00e7c7
11f8160df9fbf3ad
0000f7000188ff59
fc03f7f6c603fc5e
f001ed03f8030a2c
01f8e70c01f80f8b
0000fe2e0008175b
37dfba3436d4aaf8
f7451ebe856a676b
3ff00c8f3f80fed1
1ffcf1077ff813de
0f00fe5f0ffc0475
fc07f5863e0000d7
fd3f1617fe0fecce
ff3f044fff3ff260
feffe88affff135f
91fdf636bdfff1b9
0382097e018e0b4d
fe0117fac7030ed4
fffffd27ff0112dd
bfff0b48ffff0992
0fc0f5341ff8e9db
3fc0f97a1fc0f89c
3c00fb323fc011bc
fe03145e3c00fb19
fffffac1ffff0a48
0000125e01cc0359
ce010820000018da
ffbfe723ff3f15d5
03fcf7c09ffff463
0004105c000c08d3
380d01294d2cf056
5b78dec6b22dd8a3
7ff013b33f80f945
37f80fee7ff8fc3e
0000f37600c00c5f
fe03f0de2000fc4c
ff9fea0cff0f11ef
ff9f0530ff9feaaa
fe3fe70eff1f0200
79ff03277cff0aa2
03c2f62b01ee1130
0c00f5d70200f655
ffc00da2fc00fdb7
3ff0ffb8fff50a57
07c0f9430fe0eb6e
000017af00c0ff50
7800066220000cc2
ff0301be7f00ffc9
ffffeff5fffff16e
17e6f66b3ffc0f51
9f0108430f80fce3
ff9f18d7ff9febfa
19ff15d8bfff0d30
000ef567001e0df7
f97b962009242a99
760e647e5bad9fd7
7cc006893e000c64
30f010837cf0053e
000011f10040100e
c000ef0900001203
fc01f2c5e401f6e5
7a800a61ffc3fb0e
6800efe93400fe8d
ffff0faffc38efee
03eef02c73fefa30
00000fac0000f3ef
ffc1f5f4fc00f44d
1fe0026dffe0ed71
03e0056101e0ec65
0000fff500001405
f900fdbb00000687
ff83144ff780155a
fff9f93eff910ad1
3ffeefb37ffce9a5
0681fa5f1f86f2cd
ff8101313f81fe87
3dfcfe263ff80fc2
00061483101c0880
e568026063df349f
470f2ea0ac758d4b
7c00059420000a98
7078175ff8780b54
002efc02007cfdfd
8003ee7f80060ba3
c801f444c0010a37
f040f5eff840ead8
0000edcc0000fd5b
fffdf90cfc000556
03fe12c9ffff186d
000003b80104ee65
ffe315f7ee030765
39f0144ffff1f1af
03f8ee4003f80265
000e06cc007c09ca
f1c7fb328007f977
03810e0ae183e96e
7f80138d6e00ec24
7ce00be07ef808d9
000002a000c0014b
4000ece20000f67d
7ffc0b7f3e10169c
110e0b357c1e0926
d0232d69bb9b2688
8389541341bcba72
4000f4bb0000f963
f07ff18ef03b1155
81ff1381e07f039a
802f164080ff16f5
c0030a5380030cdc
f3fd189ef023f536
8703efa7e380f6a1
fffb0ff9ff03ea2f
3ffc07f5fffdf69c
0006134601ccff88
ee030d268403f840
38f8125efc31ed60
03fcef0c73fc0153
000e0adf047c0bc4
f0eff23f8007e72b
0040ef2ac0c3fd5d
0000e98d0000f3ea
607002c2e0200315
0020045f2068f102
c02012c10020fdbe
ff78f1213f00e7e2
3f86fc9cff0cebf2
8f6ddd8197eb4aee
4eb5c73873f46a77
c003f7458000f529
f1ff17afe01f166d
87ff1131f7ff1889
007fee1580ffe7e0
8007f9bc0007ff9d
fffff1f3e11f1698
0f870be2c7cff45e
ff93eaf11f0312af
7efc1740fff914f7
000612f110ecfb47
c0010d55000205ba
f8fc0a38e0111855
01fcf7c0f1feec63
000ef6ea003cef43
ffff148ee03ff59c
0062fa26c07f169d
000018cc000003d7
c030ff44c001115c
f07f0ed9c03efc5d
803feb7ec07ff18c
7e00053b2380f96c
7ec60090fe89f5d8
e40e67d71813b077
000ddc8074e5bf98
c00f0368800fef76
ffff10d8f11f189c
0cffe779ffff0bb2
003ee74700ff00d0
c00f020e000f0eca
e7fff8b8e3ff0aae
0fc005b387ed0c23
3e00eadb0f80fce5
7c7811adfc300d7d
006effdf307cf70a
8003022a0002f63e
e07ffa96c0010eaf
01fd0b5ae0fff4a5
000cfdc200181135
ffff1827c73f0552
183fe7fbfc7f0e66
e07fed4a903feda7
801ffc9dc03f03f8
ffff0bbfc03ff58b
803f14f9fffff216
0000eceb03c002cb
fc0011a50e00f817
f61eed953021c893
3eafa49ca9f5d803
c00fe78a801f1552
ffff07f8f18f1714
007818e586fb05b8
007efd8d007c0869
81cfe80e001f09dc
87fbf0dcc3f713bd
01c0110b01e00bca
0000f76100800d11
fc3810816c00ebb0
f0fefee5f87c0f51
810fead5807ff157
cf7fea368107ef71
9fffffcafffff406
018ee8610efef856
d63bf5f78a97fa6d
781e117efc3d15f3
f0ffecadf83f0008
800f0bf4c0ff159d
ffffeada831fec89
0f3f1689fffff899
000012e980e0eb55
ec0117870000ff06
6eabe66ddd310297
943facbf61f425ff
f80f08bdbc0f12c5
e7f3f666f3e700b0
0038f5fb0030fb10
f8ff16ea403e0ee0
81fff06afdfffbcb
00f1f3b081ff183f
00e0fc4901f005f6
00001182004002bf
f0111668000017ad
fffff1a2ff3ff9c4
03ff07dafffff4ee
8fbf068d879ffa2f
fffff878fffffb52
3cee04b13fff070a
1000f9c11803f87f
e01cefc40000f93b
ffff12deff3feab9
038f1201ffff051f
dff3001b0787f12b
1f9c0fe0fff9e7ac
0004fed980ff0894
c001030a0002e7c7
95a04c677b20f475
a2093b1732652166
f84ff1753c0f04cc
83fb000cf1f71480
0a1c0948043810ae
fe7ff114ff9f14ea
007ff150fdfffc0b
0078027b01ff0736
03fefdd201fced94
0006f437007ee93f
f803f56680031237
fffff30efc17f667
3ffff46fffff0a3d
07c0f9d907c7fa14
0fd0f27e07d010f1
3c60ebfa3e38ea29
3000f3697866e796
c007ebf68000f7be
fffff08ffc1f0f20
3fef183effff011d
0fc10d130fc7f9ec
3f8001a83fc0f29c
807ff33d807ff29d
80030aff00070f0e
9b25ba4ddbec054f
bff371680534db6b
fbff137b00001593
03f9010ef3ff1691
0a0eeb38000c118e
f837fbe770070c38
fbfdea2a783bf32c
03fee88e03fef4c4
83fe04a503fe0539
080f0eb1003e0b5f
f807e95df807f0db
f9d10407f803ffae
03fc0fb3f3f81838
03e0f49603e00e0d
000005fa03c0f5c4
780014890000eb14
f83f0488f83e0704
f00704affa0ffb4e
f9d1101bf803f1f2
03e81592fbf8045e
0200f8f003c0121f
7800052400000a51
fbfffd96803f0bdd
800f1272f3ff0008
fc03f328c603f29e
f001102af803ed0d
01f8f6b601f80d31
000006d000081494
f003fef3e003071f
fe0301f2f803ee8b
fc030109fc03ed64
d3fb0949f9f3ff94
03f800cc03f8f79b
0388eb2003f8ff29
ec03e84e000017ed
f803f6e1fc030568
f003fb97f8031303
c401fdd1f30b0b75
fffbfbe3ef7314d2
068801e71ff8fd19
fc03ecd60c0014cd
f00bff99f803f372
c3fb0dd4c1f1fb9d
0ffae90007f01364
03fafd6b01f00924
0780133807f80692
2458eaa18e6cdedb
34b04c3cc186ee43
ce010c1e00001560
ffbf0298ff3ff1d2
03fcff5c9fff0ab7
0004f57a000c15f2
f007ef0be80f1563
ff03e809f307f4ea
ff3f18a2ff070719
ffff18d0fffff225
07fc0fba1ffc1554
0048f88c01fc0a52
0000fdb50000eafb
f807042de803fc4d
f1b7ee09f807fd20
c787feb0f38f1121
fffff3d6eff7f71d
0000ff64bbfd14ba
6000f83400000e63
f1ff11edf8370cb4
87fff77ec3ffe8af
0cf810ba00f0ec9e
00fa054900f4016d
00000da000c0f110
f51b61833d70eb06
f5dd0eb2c355a66e
9f010c860f80e932
ff9f11d6ff9f1388
19ff1756bffff07f
000eede0001e0893
f987ffefe00fecdd
cf03f5a9f787f49d
ff03ec17df01e7a2
ffff09e4fffff9d1
1ffc0da93ffc13e4
007c0b1900fc0b67
0002115e0000f8bb
ec07ed0fc003054f
f9ff16f1f80ff616
03000c65f3df14ce
7cf1071a0e02f1e7
000009a878f81823
c00218e00000171e
f1fff301e83fec50
03ff0439e3fffbe2
00380e3e0070ef93
007eee340074f602
0020135e0078f438
25d1b03f9f7a43d5
15dcbe2383cc4f12
0681153e1f8606a9
ff81e9383f810a76
3dfc18de3ff81083
00060df5101c0520
ffef0df6e80fe808
0781f466ffc71716
ff00f3e60f00fa4b
fff0e977ff800ff0
1ff8088e7ff8ebab
00fe00c3087cf2c7
8007edf901fee755
cc07f4bc8007e8db
ffff0ea5ff0fec6b
078013e9ffff12e2
dc70fd7d0e001201
303c0b27f87c026f
c007ffb8000e08aa
ffff1744ca1f002d
00f8ee44dfff09ac
003af89600340329
e07f012cc03feeee
803ffbb8c03f1773
37f2f2bf5e8ba28f
0139e86c91fbaaa6
0000138a00c00be4
400013050000f289
7ffc06323e10039b
110e06b97c1ef80a
ffff114aff0717d6
07c0046cffe3fee0
0e00f9db02001777
ffe00e34ff00fe49
3e3806307ff0ef24
79fef4a13c3cff3b
03ffeb11f3ff0d63
8f03ec1703030c0e
ffff0823ff870659
1fc4ee59ffff0318
3c100eba1e00ec47
f97f0b73fc3f0572
8707f01bfb1ff1fd
ffff1842cfbff8ce
107c112afffffd16
001e1736003cf852
ffbf1710c13f0770
dfbff8a4fffff529
0f5b57cbb69c39ea
8df17fd1867d7d32
002003e3206801a8
c020ee890020ea62
ff78187d3f00fb7e
3f86fb4dff0c0de7
fff30fe3bf830d86
01e0ea5c7ff9089e
0000fa9500000d30
fc001362ec00fb33
7c10f6e1fe101094
fffeffec7b1c0a2d
07fff575ffff0de6
0783fd640386eb66
fff10457ff8310e8
3f800ba27ff80989
7c00f9063e000898
ffffec12ff1f0c36
9f8709a9ffff05c5
fff1148d9f8711e6
3e7c04df7ff9ebd7
919ff49f183ef1db
ffffeabdf79f17cf
3f9f007effff027d
cc8ab1bf8bf0a6de
a3ea1eb695ad6b90
f07fef1dc03ef934
803f00f4c07feaa1
7e00e9902380f8fe
7ec600a4fe89f617
3070ec917dc303a9
01f8fc9301780a1d
0000ef6f02040d81
f801fc5a8801fa17
f000fd74f8000f23
e3fff3cfe180f471
07fc0119effff7f9
008002d608c41856
67c0145b018017c0
3f8000586fc000e9
7c00fb413e0005b9
fff7f209ff830fa0
3fc0fa8bffef1534
3f0002573f800817
7f7ceda67ff81200
3fcffce93f1ef6c9
1fc3fe1fffc7f3b3
1f800aa80fc0ee67
2519f44030aecd3e
3c8747d65af070c1
ffff051cc03f135c
803ff45cffff068e
0000ee0603c0fccc
fc00f49e0e00f0e3
78300d057c20ffd5
c3fc0fde51f8fa46
0406126707feeb0d
f803feef980311a8
f00118b8f8030342
c1f1ef78c1c70b46
06f80c9703f81102
30c009c40c6c087a
0040037000c0f80e
0000f3c500001692
71000c786000038b
ffc1ef03ff830e96
1fc0ed597fc00558
3c00e7181e00ed86
ff0014e87800fdbe
ffeffc5f7f8cef37
1fe0f7e8ffe30e3e
1f80ed980fc0e844
cd822511a3bba577
16a8e97aaefdfa7d
ffff0368831f02a4
0f3fefacfffff5ec
0000f05b80e008ec
ec01f96100000959
f9fdefc6fc390ae8
87fe0a0af3fe04f3
0e04f65207be0730
fc07f12d7c07ed4f
f87f04b1fc3fed36
81f3f800f9ffed57
0010ef9d03f8f220
64fef846003c0471
00e2f1d160ff1393
800009a500000cbe
c00017a6c0000c31
efe1eb4ce7c312b5
0000f7053ee0fa53
600000950000143b
f78011a0f900e79b
ffe0060effc0faf3
1fe00e9d3ff01354
07800a2b0fc0067d
920278e699d6b021
27f4ec69d6564285
dff3f1ca0787f3e6
1f9cebddfff90377
0004f65c80ff09ae
c001fa9e0002f355
ffff1350e0030b8a
07ff1143ffff0dd6
0000f8a60788f87a
fc07fa817e06fbad
fc7f1215fe1f18c2
91fffbcbfffffa6c
0000f01800fe02c0
c07f139400181484
007f129de07ffdc5
002feebb003fee22
c0c70f5fc04ffd8f
8060f5c680430ae0
0000f5410060eb28
e000fe8000000778
f7c3ef32fb87ef31
1fe00962cfc10c4b
1fe0f2ff3ff0ef57
0000e8ba00e0f490
85682ddab198b31a
79275d13ab4aab15
0fc1ef980fc701be
3f80083a3fc01370
807f0406807f0e6f
8003f0e100071333
fffffab0c0030bf9
03f8f32affffe87e
0000124300001366
fc03080f48000af6
fc37fcb0fc031373
ffff0b27fffffd62
01fcfcc503fe0639
803b022b001e0d8a
f83ff5cac03f0cb3
c07ff644f07f1799
81ff112781fff8ee
0071e88680230289
801c14218038e76c
f0070743c00eedcc
f7e3efe7ffeff1fc
07e0110d07c00d06
33f0f7c30ff00cbf
0020fc5f00781270
adbb299c43c4386b
aef973c226cc11d1
020012f103c0101f
780008840000f0b4
fbff120b803ffd9c
800f071af3ffe7a4
fbf3ee238807f1a5
03f80290f3f9e9c7
0004eef403e814df
f801022c8802120a
f8010d86f803148a
fbfdf93af83b137a
03feeba673fef6ee
021f05e303fff76e
f83fe755801fffc8
fbfff7cef83ff8c6
83fff125f3ffebe3
003f0060023f099d
f01fe728fa3fe8ba
f9c7f2cbf80ff0e1
83e10373fbfffed3
0000146003c0f6a0
7bf8005309f0e7ce
003eea6a03fcf4a2
b77a74d4b1f7d15f
63d5337fada34229
