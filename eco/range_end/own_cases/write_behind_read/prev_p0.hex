03f8f0e53ff8043d
00080b3000f807b5
c003144600000303
f07b10fef003f74f
0088fcc7c0f9e7d9
c603eeb900001441
fff3efcfff031142
3ff8003ffffbe825
3ffa01811f801710
3ff8f21cfff90cc6
0000eed20008ea9a
fff317bbe0031902
3ff80204fffbef66
180207720000fed6
fc03eba0f803fe45
fff9e818fffb0822
0380efad03f8f849
2f08edf90ffaf9eb
fc030a4b1c00efe8
f8030c7dfc0308c0
0984265d709814d1
486443c06310ec3d
64c420eda842bfa0
c1a272949efab1ad
03fc128523f8ef33
003cfdb903fcecf7
c00709d9000e0c84
f9fff939f83ff060
83ff1593f1ff122e
000207d80184f452
ff830f61c40106a4
7fc01375ffc10e54
0040ea9e00400421
00f813a720f000ed
0006f4bb000c1559
f8c31677c007187d
2078ef06f0f1f9b7
0000edf1000011ee
e003f376e001f5d9
fdf9098bfef3f3c5
018016e919fcf214
4708ffac03f0fd0a
fc07eb5d0e00eef8
f83f07f8fc03131b
b69fdbee3d2f90e0
0dffac3f1d960526
c635e347ee31b619
a7ae28215e05778b
03fc096e01f81845
043eeea007fc0b4b
f80ff3bc0c0fed5f
f17ff6ebf81f1321
07fffcd1f7fffc07
06020d3507ef13f0
fc0108bf0c01e8a6
70600a51f8e00775
002000580000150b
c078041ec0700d92
000e1156003c1435
e0430d46c0070aee
0020186dc021f1ae
c006188440041604
c003ea84c007ff34
edf90330e6330670
03f415d879fc15ae
0700103e03e0fd59
fc02f4c00e00facb
ff3f034afc03eb4d
086c663b387ba751
1cff45baa9c38e98
a0b0845d1e39dd2d
8ced1731df179590
03fcebc283ffffcd
001c188f00fcfaa3
e8070441000e0360
f3ff07f3f0070624
0ffe134ee7ff108d
1f86fa660ffc1214
fc030a6e1c02ff2d
f0380fb5f821146c
d83eea52403c1818
c0fff5c4d07feb87
000ff23f803f055c
e03f0723c027f1ee
c03ff135c03f10a3
c07f1488c03ffa37
800303abc1cffd08
cc31e73c0003f63e
7ffeecf6ffff16c9
0600f55c07fe10ac
fc00fd4b0c0006d6
ff9fe74afc0313cf
e21de22b244e8364
479a26857600a480
bd5025651c3ee147
38824649eb51d3d7
1fff1220bfff0671
000013570078fa0f
e007e713000006dd
f3ff0970f18ffe20
07f8f059c7fb18b8
0e00ed710ff8e81d
7c0309553c00e944
ff3ffcc4ff3f0803
febfe9cbfe3ff7de
f87ff1f8feffe910
001f157f803f0c3b
c33ffd08c03feee8
cf3ffd8dc73ff0f5
ffff061cff3ff4dd
9bfff1c9ffffe8f9
8311128801030c8e
fffce790fffd0266
0000f33807fcf598
f80002090000fffd
ff830c28f803f3d4
46a1dd589ba0eb97
3d4c4214569446c4
a615d2ac9f45a283
a9b65c9da563fde0
3cfc11c83fff046d
101efc9c387cfd36
e00fecf7800705cf
e3ff026ee1ff08b9
03e0f7f003f1f42d
000015d10000ed3b
ff02f431600001a8
ff8ffd73ff9f12c0
fe1ff0f5fe07089f
7c3ffa5bfe7f137c
501f0bdc183ffb0a
c7fff306d3ff101f
9f9f0c4d8f9ffeb1
ffff05b3ff9fe979
1fff1782ffff1117
0b8301b21406095c
cff911aff7f3001b
0000ebe707f8fe39
f803fbc40000edde
ff83f781ff030167
ab339bd41df66093
f372d19047415ade
c21a3eb27c6bc074
e52f1e521ee94b94
7c3818a43e1016e6
701ef00e783cfbb1
c00ff9b8c00feb63
e3fff985e1ffe8c9
00f0fe5801f8fe09
0000f25300000b4c
e783fd29c1000f8b
fe0008aaff8301b1
7c00fa253c00ffbc
fc3de8fdfa3112ba
fffff443fc3f0af9
97fff029ffff0e70
0f8018a507c1f150
7f80f3503f801797
7ffc0c217ff0ee03
39e60e1e3ccc01ee
03f8fba8b1f01231
000c038000f80020
fb0705d4000616d6
ff83179fff83f785
fd3946ff1ae89119
736563abbf672dd9
38d24d2587c5041d
05376c259d0aef3a
6000f8eb0000ec6b
f03f165bf83ef023
c00f0145f01ffa72
c1ff0f7ec3ff0f55
00fcfda201fcfa86
01ce056a003c15ab
87c310cfc3c7fd39
0400faca86011287
f800ed9d78001130
f701fae3f101e9f6
fffffa31ff0ff827
1fe10fbeffff121a
0180f37a0fc0f499
7f8014800380e836
7e08efcd7f00f78f
7cf6f1fe7c001295
03f8f80471f11602
070c05b4037800e0
df870c830f06fdeb
ff810c4bff830e50
27bc7611db6a6bda
1db0108e4d1c5be5
bfc6d9a82da43e9b
65c5fa486b761b2f
c000f10980000f89
fc3f0292f81fecb3
d3fff4b5fbfff94f
87ff013c87ff11fd
03fcf52003fcf359
01fff1d403feea35
00e3111483eff1d7
00000e1e0000f0cf
f803ec07e8000f4c
e78112e4f3830a7e
ffe1e907ef83fff4
3ff804c6fff9ece1
01c0f64439e013cb
0380092b01c0fc5f
7e000816060018cf
fffefbc8fc00e7ae
33fefe08fffdfc53
078eeb3407fc1553
ffc7131fbf871318
3f80f1d7ffc1f59c
043b9b3af2ae9a1e
6275daa946f63d5a
cc47a838542092a6
86d0aa6467307b75
c00715a0800f042e
ffbffbd0fe070a97
ffffee7cfffff600
0ffde8761fff16e0
1ffe06d41ffeeb48
00ff045203fe150f
0078fd8300ff096f
0000fee5000811a3
f10fec9be00713a2
87c31400f3cf14d4
0f00f2660f80ef35
7c7007f67f500056
11eced4b38f8103d
03c0e86701e6fce0
0e00e7a50600f5c6
fe1b08befc00f05e
7bfef5d5fdff0d40
07c0106003dcfd25
0fc0fc3907c0f93b
1800f53a1fc0ec6a
f8c4e2d782af6942
6101dce22895acfe
30c692687ea889ab
0ad6619412e6f9f0
ff07179aa30feb17
ff8314dbfe0705ae
7ffdf003ffff07a3
1ff808173ff8e8c1
3ffc0dd21ffc0cfd
007c07a702fc14b2
007cfdcf007efea7
800712b9000ef49c
fbf715c9c007e9a1
87e10147ffff18a5
000012d200c0f022
e030f2072000ff25
f1fe1809f0fc0daa
03eaf78601fe07ca
0e00ff5a000008f2
fc0314fbfc01128b
f9fce727fcf9fcfb
03e0f9c801e80df3
07e0f61703e002fa
3f2016f92fe00716
1dc5dff8160971ae
b9d879d8c4f1f6b7
c094f883cbe9c68d
004c7d9a193c8b27
070714121f8fed48
ff0117f0fe03e726
7ff0f5f1ffc104c3
1dc0f6123fc0f634
37f8f9181bf0ec97
047cfe4f0e7c0b03
907feb8e087ef9ac
800feca7801f0c2d
ffffeb0acc0f127b
00f0047cffff0769
000004bd0040164d
c00012b60000fee3
ffff138fc03e0a7e
03fe01cf43fff4ad
0000ee910000188b
f8030139c000050d
fdff111ffc7118c2
01e816a101fc021c
0200fa6203c0ee96
7fbceefc0700fa66
0923fb67696c3ef8
d5ff499b0ee38aa2
753f14c42654cb5e
d57018c200a82499
03001711a3c013ea
ff000a780700f933
ffe0ffc9ffc1005d
3800f90a3ee0fc99
61f0183239f01495
043cfe40073c17ef
ffffe8ccff7ff710
8f0f0ef29ffff42f
fff7ffc59f070970
1078f94efef915e8
002eed7f003cf51f
c0070d74c02ffe1d
fffff3a5c1ffe90d
07fef738a7fd0f6b
0000ebab00241458
f303ed9a8001f6f5
fffffe9eff330621
11fe0394ffff14c8
00800d7101fc0e9e
ef800bb20000ff3f
3cceeeb31c27b52e
0f0353b7c2e3e67b
9f28cffd15b6ad99
e24eb823e165383a
1b80fee21de004bf
cf800fb7178006c6
7f400403ffc102aa
3c00fc983e00ec04
f1f00b7478fe1709
030014bb0398f9b7
ffff0079efffffdf
1f871786bfff1189
ff33f7ff1f030663
7f3cf0c07f390b98
ff7f08827f3efb0f
9f0f1682df7fed8a
1ffb0e149f17f509
1cfc00d15ffd0218
000e049e003cea30
e787f89ec307fdea
fe79f239ff93177c
39fef7ccfffff27d
004c035703fe0c36
0001077c000014c8
f7db3a1cbd8766f7
de427233134a65e6
d60914d94b86d8d1
5ed7f886f27cadff
bfecf862bff8fe62
03c00ba111c0eb6c
0e00f54a07801909
fc04fc9e7e00ee3f
f1ff073bfdff18fb
018018f301cafe16
eff1173307c21705
0000ff423fe00749
7100f2930000fdf9
ff9c0d0bff981466
fffff6e6ffbf16e7
3fef0bb1bfffe70c
bff910523ff7fcab
3c78f357bff8f6a7
318e1103383c0413
c7c711e5f7cf1348
3c00ff3f8e01f7cc
f9fcfeec7c3807ed
00fe073273fef750
8023ea4d0066e9ee
4ed863278f037824
58c0086fa0bf46d4
8fbe9ca4cd827d0d
6c4574cc1dfad9f5
7cff10153ee0ed5a
01e0f33d30e0f149
0200ed2903800e90
fe00f8306e00ea64
ffff0061ffff11a6
01c4f8c03fffee22
0040137100c003fa
0000f0560060f105
c180e7c3000000d5
c780018fc3c015a9
7fc0ef040f800fa3
3fc0ede67fc0ef22
3fc017ed3fc01514
3c18126d3e101347
fbffe8c47d1ef326
06c1ffa9f7effb0a
0000f36000000726
f1fd0092f810f01c
007cf14de3fe13c9
003f11fd007e0cb3
e859d944c2580409
317070fa75351023
1790fed6af73e155
a3089762d975a978
ff7814b03e00060e
33fe042079780f6f
0000ecac02c0068d
fc0116fd0000042e
fffd0104ff9bfe63
3ffeeff87ffef8eb
003012a10062f554
c02c06d60038ffd5
c0e7f636e06e0161
0180fbcb81c10e5f
6780073f010002b3
7fc000e06fc0068a
3f80f7f83fc0f41c
7c0014063e00fef4
ffff012ffc8e0313
0060f29d72fb17ca
0000f54f0000ebd4
f7ffeb89f003ec42
007c0b63efffe9ad
003ffb5e003ef554
28fb5dbc9426daa2
e087b84cc79da799
8af4f8cd32509fac
dab915621457c938
ff10fe7d3e000770
fffff01affff139d
00040524bffffdfa
e001004a00000b3c
ff910915f3810da8
7ffcee3e7ff8ff50
1e3efe793f7e090c
d83ff20c1c1ff3e9
d1ff1857f87f00aa
01c0e8da81ffef57
07c0e9e40380f1fa
0fc01187cfc0e76f
1c00ed9e0ec00923
780006b83800f0a2
f8ffe73bf803eee3
00380f466078f2ca
c007010a000c0fcf
e7fff312e39f158e
0f7cf47acffff17f
9f3f145d1f3eeee3
e0f7cb0a0dd40941
36f0b148fe988889
721c67b360d086f0
16d14990508f5299
7e000de723001604
fffe0cffffd5f9cb
100c06943e7c181f
f00317e70007048d
c381ffa1e18318df
6ff8058047900766
3e3ef69f7ffc004a
fe3feeaabc1f05ad
ffff0e9fffff035f
03ffec1e97ffe823
0fe2fcfc07fe0368
0fe0f2820fe0f070
180006a60c4007fc
f000f94c300012fe
fc7b0dfff00317b3
001cfb9fe07dea80
f10ff78b800f03d2
c7f3f1abf3ff0109
0fbcfc3607f9f064
ffbf005e3f9e026b
0c4ce8624bdb262e
3e9cc20df617f502
a36405c8eff00a7d
6ca7dcea3fc27f3e
0600f8610300e814
fcf0fe35fe01ead8
301ceab9783808bd
f86feb1ea00e103c
83c115aaf1e70d60
0fc0182507800083
3c0010b23e00097b
fb0703177800ef92
ffff123eff9f0253
0ffef7a77fff1499
0ff0136b07fef8ca
0000f4e207f0ee11
6000eed00000ed4e
f0070e7df0070968
fc3bed22f817f786
f81fed0efc3f0b6e
fbfffd76f81f06ce
87f1eb77ffff1501
0f80f9e507c016af
7f80fb253f80f922
41fc5c7805fa1d1d
5d903c3855ee997f
9abc5499a0c0f919
f5adb8e068646d56
04000d1f83c700c7
fc01ff798c000895
780c0520f818fbcb
ffff15fffe0fee52
9fffff22ffff07ee
0780f1b507c0ffb6
7c00155c0c00fab9
f883f9d1f800f31f
fff9ec9af7810570
0ffcf3bd7ff8fcd1
00f0116907f01293
000009430070ec94
e00efa830000110f
fe07118afe0f1546
fe1b0af2ff170d0f
fc0ff651fe1feeba
fffff0a3ff0fea10
0ff808e9fffff9da
0fc0f09b07c0eb0b
3f80128a1f80f963
10ea211b1ea4f5a4
2cea85077a77c429
a8e34b04802c68b5
6727c4642d52a9f5
04000df1bfef0489
fc0117a50c000495
ff8f061dff9ffec2
ffff08bcff07fb4a
3ffffe38fffff7f4
0000148803e0f120
7800f57f00000564
f8470710fc070ea1
03f0016af1c1ffd1
07f8037f07f0f3cd
087808910670f1cc
001cfe5d00780c3b
c20f0850800e15ce
fe07fe53fe0f1795
fe03fd3dff0716d5
ff070721fc0317bf
fff70998ff8718d4
0ff8eca1fff90c81
0e0005c00fe0085c
7880f56d38000f70
b78867b5bbf3d893
3540f03ea9035da9
24f8ebecf63f7495
272a6482bd2a5031
04000d8f3ffffbf8
fc03e9610c02e717
ff870edfff87058e
7c0103bf7e0114b1
7ff8fe8cfff107c6
0000002103f805fe
f802ed230000f331
fc6f0664fc0710be
83f00b66f1e30a6e
07f80c4703f0f174
0c7ce7bc063802d0
b1ff00daf87ef28c
800700a5800f06b4
fc01069ec003f077
fc0101d8fc01f596
f801fb4bfc00ed6a
fff1eb4fffc1f97b
07f0fa9c07f0078d
000003ef06400b86
f800130830000698
39c4cc13b4abaa10
7002eb1ad72a65c0
04da980376e4dcd3
f4bd770912b962a3
0000172003f8fe68
f803f9990802f08f
f3c10f2ffbc31205
0000e72d0200e702
fbf8ecfff9f00cbb
020cfa0a03fce8c8
f8070ec200060f6c
f83ff818f80313ae
fbff168af9fff3ca
03f8062c03f81737
081cf4da0010fff4
fbff0542f9ff119b
020713d683eff42c
f80111ea80010600
f80111d2f801fb05
f803f5d1f80000c2
fbf0ec81f9e11506
03f00ef203f0f12b
08000a150000079f
f83febb7f80002c5
ef4691fae83128ee
6e328dec3fbe0e3b
707b617c316a2ba8
c24560a9d6ee2e01
c003000000000000
00000000c07b0000
c07b000000000000
0070000000000000
0000000000780000
0000000000000000
00000000c00b0000
c001000000020000
00000000c00b0000
c079000000720000
0002000000000000
c00b0000c0010000
007a000000000000
0000000000000000
0070000000000000
0000000000780000
c003000000000000
00700000c0010000
0000000000780000
c003000000000000
9af859a307c9c715
a3d8066d73d2ba13
e184fad1d9805002
d40c6560351a2f55
c03f0000803f0000
807f0000c03f0000
803f0000803f0000
803f0000803f0000
c03f0000c07f0000
807f0000803f0000
807f0000c03f0000
803f0000803f0000
c03f0000803f0000
807f0000803f0000
803f0000c07f0000
c07f0000803f0000
803f0000c03f0000
c03f0000807f0000
803f0000803f0000
807f0000803f0000
803f0000c03f0000
803f0000807f0000
803f0000803f0000
c03f0000c07f0000
3b085ca41a1b8c17
661d29103b39bceb
adeba130c846e029
de4e4cafb70c06f1
bfff0000bfbf0000
bfbf0000bfff0000
bfbf0000bfbf0000
bfbf0000ffbf0000
ffff0000bfff0000
bfbf0000bfbf0000
bfbf0000bfbf0000
ffff0000bfbf0000
bfbf0000ffff0000
ffbf0000bfff0000
bfff0000bfbf0000
bfbf0000bfbf0000
ffbf0000ffbf0000
bfff0000ffbf0000
bfbf0000bfff0000
bfff0000bfbf0000
bfbf0000ffbf0000
ffff0000ffff0000
bfbf0000bfbf0000
bfbf0000bfbf0000
24010a1d6cfc02f9
3992d7376f93c9ba
9280ad8aafd9e256
b988ef3d64e9e968
3f8300003f9f0000
7fdf00007fdf0000
3f9f00003f9f0000
3f9f00003f9f0000
7f9f00003fdf0000
3fdf00003f940000
3f9e00007f9f0000
7f9f00003f9f0000
3f9f00007fdf0000
3f9f00003f8f0000
3fdf00007fdf0000
3f9f00003f9e0000
3f8f00007f9f0000
7fdf00003fdf0000
3f8a00003f950000
3f9a00007f9f0000
7fdf00003fdf0000
3f9f00003f9f0000
7fdf00003f8f0000
3f9d00007fdf0000
a595db7c52ac786f
0f302ad1616dc1c1
46efabf70beeb47d
c3c97d62313e6ebd
7fc000003f800000
3f8000003fc00000
7f8000003f800000
7fc000007f800000
3f8000003f800000
3f8000003f800000
3f8000003f800000
3f8000007fc00000
3fc000003fc00000
3f8000003f800000
3f8000007f800000
3f8000003f800000
7f8000007fc00000
3f8000003f800000
3f8000003f800000
3f8000007fc00000
7fc000003f800000
3f8000003f800000
7fc000007fc00000
3f8000003f800000
1e8e4980b43102b9
9c902f5eca944cd6
7f43d49e80bd66e4
8cdc79590a85f9d7
4040000000000000
0000000040000000
0000000000000000
4040000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000400000
4000000000000000
0000000040000000
0000000040000000
4040000000400000
0000000000000000
4000000040400000
0040000000000000
0000000040000000
0000000040400000
4000000000000000
0000000040400000
0000000000000000
23f809a3f40e9e16
d41273e8894ba033
049935ed633cfb98
af0d36e034a4ae56
8020000080200000
80200000c0600000
8020000080200000
8020000080600000
8060000080200000
80600000c0200000
80200000c0600000
c020000080200000
80200000c0600000
c060000080600000
8060000080200000
80200000c0600000
c020000080200000
c0600000c0200000
8020000080200000
8020000080200000
c0600000c0600000
8020000080200000
c020000080200000
c020000080200000
72b4af391db2debd
3c631e502493ac56
5181a4b4052fae28
72c6346938d9637e
803f0000803f0000
c03f0000c07f0000
803f0000803f0000
c03f0000803f0000
807f0000807f0000
807f0000803f0000
803f0000c07f0000
c07f0000803f0000
803f0000803f0000
c03f0000c07f0000
807f0000803f0000
803f0000803f0000
803f0000c07f0000
803f0000803f0000
807f0000c03f0000
803f0000803f0000
c07f0000c07f0000
803f0000803f0000
c07f0000803f0000
803f0000c03f0000
f011d26c39bad844
b785d874cd83668b
3909352cfc01f1a8
bad58f5560d6b2ef
803f0000803f0000
807f0000803f0000
803f0000c03f0000
c07f0000807f0000
803f0000807f0000
803f0000803f0000
c07f0000c03f0000
803f0000c07f0000
803f0000807f0000
807f0000803f0000
803f0000c03f0000
c03f0000c07f0000
803f0000803f0000
803f0000c07f0000
803f0000803f0000
803f0000c07f0000
803f0000803f0000
803f0000c07f0000
c07f0000803f0000
803f0000803f0000
d81c13a64f341792
d71a3ade13d4446d
0add655029b4aad7
f7fd6308c2be73c9
803f0000807f0000
803f0000803f0000
807f0000c07f0000
803f0000803f0000
803f0000c07f0000
803f0000803f0000
c07f0000807f0000
803f0000803f0000
803f0000c03f0000
c03f0000803f0000
807f0000c07f0000
807f0000807f0000
803f0000803f0000
c03f0000c07f0000
803f0000803f0000
803f0000c07f0000
803f0000803f0000
c07f0000803f0000
807f0000803f0000
803f0000803f0000
024e5b592e96c4a0
9041b97e374f8e40
11b53296008dcf51
96c2844075575f4c
9f3f00009f7f0000
9f7f00009f7f0000
803f00009f7f0000
d93f0000943f0000
873f0000d33f0000
df7f0000df3f0000
9f3f0000df7f0000
df7f00009f7f0000
9e3f00008f3f0000
993f0000df7f0000
853f0000923f0000
de3f0000df7f0000
df7f0000803f0000
8b7f0000d57f0000
8b3f0000953f0000
df3f0000df7f0000
9f7f00009b7f0000
9f3f0000803f0000
9f3f0000df3f0000
9f3f0000df7f0000
abef02fd92dd11fd
b16f0b4cbf1c9660
50f1c34bd0b8b296
4222ec3d89628347
bfff0000bfbf0000
bfbf0000bfff0000
bfbf0000bfbf0000
ffbf0000ffff0000
bfbf0000bfff0000
bfbf0000bfbf0000
bfbf0000ffbf0000
bfbf0000bfbf0000
bfbf0000ffff0000
bfbf0000bfff0000
bfff0000bfbf0000
bfbf0000ffff0000
ffbf0000bfbf0000
bfff0000ffbf0000
bfbf0000bfbf0000
bfbf0000bfbf0000
ffff0000ffff0000
bfbf0000bfbf0000
bfbf0000ffbf0000
bfbf0000bfbf0000
3766be429fe0bb93
5ee834f6e625e4b1
56406d9887e210b1
7259e6874b5cb85f
3f8000003fc00000
3f9000003f800000
3f8400003f800000
7fc300003f800000
3f8000007fc10000
3fc000003f800000
3f8000003f800000
3f8000003fc00000
3f8000003f800000
7fc000003f800000
3f8000007f800000
3f8000003f900000
7f8200003fc40000
3fd800003f800000
3fc000003f800000
3f8000003f800000
7f8000007fd00000
3f8000003f800000
3f8000003f800000
3f8000003f800000
bf4c591ecc258390
b35111a614aa5fc1
9daa1f5749c66c88
d9ec3e25ca3c2238
3fc000003fc00000
3f8000003f800000
7fc000003f800000
3fc000007fc00000
3f8000003f800000
7f8000003f800000
7f8000007fc00000
3f8000003f800000
3fc000007fc00000
3f8000003f800000
7fc000003fc00000
3fc000003f800000
3f8000007fc00000
7f8000003f800000
3f8000003f800000
3f8000007f800000
7fc000003f800000
3f8000007fc00000
7fc000003f800000
3f8000003f800000
698701baa8aa1fb5
c38fbf6aee26787e
46a22396a5d30865
3db5e2ba5189bdb9
0000000000000000
0040000000400000
0000000000000000
4040000000000000
0000000000000000
0000000040400000
0000000000000000
0040000040400000
0040000000400000
0000000000000000
4040000000000000
0040000040000000
0000000040000000
4000000040400000
4000000000400000
0000000000000000
0000000000400000
4000000000000000
0040000040000000
0000000060400000
66511ec0ff1f4927
354d27519dd5c4af
0c9df0bd7547c8be
1cfd24e59f1ef61a
df6000009d200000
0020000094200000
c320000091200000
8d20000086600000
9460000082000000
9020000088200000
c460000000200000
80200000c8600000
8060000080200000
80000000c2200000
d020000088200000
8160000080200000
8020000082400000
8020000000000000
c220000041200000
8b20000085600000
8d20000080200000
9420000080600000
9260000080000000
00200000c0200000
98e7ff2a3ee8ef95
39c53b1a3f501282
d9a52210da7358f5
fd402bc761e7497f
bfbf037ebfbf037e
ffbf039effff037e
bfff036ebfbf037e
bfbf037effff037e
bfbf037ebfbf037e
ffff037ebfbf037e
bfbf037ebfff036e
ffff037ebfbf037e
bfbf037ebfbf037e
ffff037effbf039e
bfbf037effff037e
bfbf037ebfbf037e
ffff037ebfff036e
bfbf037ebfbf037e
bfff036effff037e
bfbf037ebfbf037e
bfbf037effff037e
ffbf039ebfbf037e
bfff036ebfff036e
bfbf037ebfbf037e
592f0597d527e1c9
79d804fb4fc3b5a4
5a46609e0d19d576
3f04b72cfe646700
6090f1d42080f1d4
2084f1942080f1d4
20c1f1d460c2f194
20c0f2142080f1d4
2080f1d46094f194
60cef194209df1d4
2080f1d4609fffde
609cf1d420dfffde
20d7ffde208ef194
2084f194208bf194
6081f154609fffde
20d0f254209fffde
2080f1d420dfffde
6087ffde208ef194
60dfffde20c3f194
20c8f2542080f1d4
2080f1d42080f1d4
2088f2146095f154
609af1d420d5f1d4
209ef1d42081f194
af2800704b30c615
de99f6bd440a96b1
fc729f5835877aa8
6e71868128de9568
000013b6000013b6
40001416404013b6
404013b6000013b6
000013b6404013b6
000013b6000013b6
404013b6000013b6
000013b6000013b6
40001416000013b6
0040135600401356
000013b6000013b6
4000141640001416
00401356404013b6
000013b6000013b6
000013b6000013b6
000013b6000013b6
000013b600401356
00401356000013b6
000013b640001416
40001416404013b6
000013b6000013b6
87c2c3cb3a9aa257
8f405d27efdaab11
dd2273282ba26e56
6fae2e9ef3dff773
803fffde803fffde
c03fffde807fffde
803fffde803fffde
803fffdec03fffde
807fffde803fffde
803fffdec07fffde
c03fffde803fffde
803fffdec03fffde
803fffdec07fffde
807fffde803fffde
803fffde803fffde
803fffde803fffde
803fffde803fffde
c03fffde803fffde
803fffdec03fffde
c07fffde803fffde
803fffdec03fffde
c03fffde807fffde
c07fffde803fffde
803fffdec03fffde
833a7466d3a6ec1f
c7a27423a26b79bb
8f10e25f06b97535
d5b5e1b176895d6a
bfbf04d2bfbf04d2
bfbf04d2bfbf04d2
bfbf04d2bfbf04d2
bfbf04d2bfff04c2
ffff04d2bfbf04d2
bfff04c2ffbf04f2
bfbf04d2ffff04d2
bfbf04d2bfbf04d2
ffbf04f2ffbf04f2
bfff04c2ffff04d2
bfbf04d2bfff04c2
ffbf04f2bfff04c2
bfbf04d2bfbf04d2
bfbf04d2ffbf04f2
bfff04c2ffbf04f2
bfbf04d2ffff04d2
ffbf04f2bfbf04d2
bfbf04d2bfbf04d2
bfbf04d2bfbf04d2
ffbf04f2bfbf04d2
79f7832ee73e213d
5b6ae590b53ebcae
50082b3f4c188627
24c8424a04ef73c5
3f9f036e3fdf035e
7fdf036e3f9f036e
3f9f036e7f9f037e
7f9f037e3f9f036e
7f9f037e3f9f036e
3f9f036e7fdf036e
3fdf035e3f9e037e
3fdf035e3f8f037e
3f9d037e7fdf036e
7fdf036e3f9e037e
3f9f036e7fdf036e
7f9f037e3f9f036e
3fdf035e3fdf035e
3f9f036e3f9f036e
7fdf036e7fdf036e
3f93039e3f87038e
7fdf036e7f9f037e
3f8d038e7fdf036e
3f9b037e3f9f036e
7f9f037e3f9f036e
a36c0fad17d83c3b
a176bdfc66f848d6
eba6a7b77d484704
4ec3e165a27a32cd
3f8010d73fc011e7
7fc012473f8010d7
3f8010d73fc011e7
7f8011373f8010d7
3f8010d73f8010d7
7f8011377fc01247
3fc011e73fc011e7
3fc011e73f8010d7
3f8010d73f8010d7
7f8011377f801137
3f8010d73f8010d7
3f8010d73f8010d7
3f8010d77fc01247
3fc011e73f8010d7
3fc011e77fc01247
3f8010d73f8010d7
7fc012477f801137
3f8010d73f8010d7
7f8011373f8010d7
3f8010d73f8010d7
c2e7dbd2ec5e00f8
f4f55232a261b522
bb23a5a6af53930c
54fc95581a780472
0000f19c0000f19c
7bc012970000f19c
0000f19c0000f19c
0000f19c7bc01297
7bc0129701c0f0bc
09c0f06c0000f19c
0000f19c7200f01c
01c0f0bc0a00f10c
0000f19c0a00f10c
7000f0bc7bc01297
7a0011870000f19c
7bc012970000f19c
0200f15c71c0efcc
7bc012970000f19c
0800f15c0000f19c
01c0f0bc7000f0bc
0000f19c03c0f06c
7800f01c0000f19c
0000f19c7000f0bc
7000f0bc7800f01c
8166fb110b9ac6c9
e403cf682743b936
8d14e33286bd2bc1
c97d714683632b5b
