f4aecd6f7e53336d
9412ebb6a62d702d
fe03f0ad3f00114a
fff30ebaff030b21
1ff80590fffbef52
3f800cb61f8816fa
fff1f4ddfffbfdac
3e00ee6c3f0ae8f1
fdf9fa663e7a0c39
03f8ee8413f812b2
0c70138707f80317
300006ab180a0a53
e3830ec4e003e94f
fffb105beff3f50f
3ff8e9643ff81301
3ff80dfa3ff8fead
3bf80edf3df00a41
038015bc33f8fde0
fe03ecf006020af8
fc031856fc03ea0d
fc73f596fc030961
1000ee02f87b11de
88c2c4a40159061e
abad8212679b4bd5
02f3e3731decf5ac
c18c1d3ded2d7abd
fe03efb43e00f5f8
fff7fb3fff83166f
07c0fe1afff9eabc
07800fea0780edef
7f80f1a13f80ff73
7f04f4d17f00049c
fffffeb7ffbf05e3
1ffcfb1dffff10a3
04000c460678f2f5
f005ef2e1800fe4a
c3c3f587c1030ab9
0fc01391c7c1f278
0fc0eb870fc0e755
2a00094805c0f5ac
7cf8ecdf200013cd
0040018c70f801e3
0000e8100000f38b
f80316c2e001f721
fe3fef7efc03086a
ff3ff364fc3f062e
0b410e8b77367079
eaef3abdc28151c0
f82a8ab59e2d4911
1ef2e0703f83075d
7c00f42a3c0015c9
f8e1049efc000c73
01e0f9da71e0ee4e
00c0ffe901c0132a
0000fa5f00001210
7f00e9887d00e893
fff101b5ff00f3cd
1ffc10827ffff0f6
0000f46f1c200f9e
f9ff131cf83e0d0c
87e7e9ddf3fffba5
07e0025e87e0fc03
0000f46f00e0f8ed
40000c7b000014b7
e078f02e6000f678
006c1692e07c0bd2
00000b630000122e
e303f1a7c00100fc
ff03eb30f70302f6
ffbfeb2eff1f1364
036f9ee20b9b2613
a915a444539a01f8
24d0d70788582102
84bc60eefa438787
e000ef2c20001633
f0711782f000e71e
00f8fa8fe0f8e9d3
00600edc00e0f01b
000006f500000102
e780eeecc1000a36
ffe0020cff800aad
3ff8f8b1fff01236
0600f2723308156d
ffff11a6ff1ff8c0
1fff12cfffffede5
0870f9bb0ff0fd87
007810c2007013cd
800cef7a00500b2e
c03bfe5e800411e4
c07f1045c03feea1
800ff106c03fecd6
ef870ed6c107ef2c
ff83ff5bff83faf0
ff83fcc2ff810b4e
ed26e183ec726231
01440bc8f88c24d0
d5ebb60d2b30d9bf
2defb82c8ae564d4
d800f43b0000f0e6
f07f0221f80311c3
81fe029ec1ffe980
007e069502fe10a5
8007ff27002e00b3
c3c1f8c4c1c3ee46
0e00f52487000150
7bb000e37c000ea9
5f0413a47788ef7f
fffff359ff870f6a
3ff8073effff11e4
083811a41ff80a95
e07ef9fc307cf4d1
807ff640807fef53
803fff69803f0bbd
e17fe986e03f162d
839ffc6ac1ff0fbc
dfc7ebf187cffbf9
1e00fd839fc1ea77
7f80fc12380018b6
5252edd4b78a3a4a
dbb7f9a77e50c567
2731c5ee48eade1f
ca067aed9d540acc
fc0f1776be0ff5a3
ffff0f04fc3ff1fb
87ffedfcffffe8e9
067f140e07ff0977
99ff0d7f0c7ffba6
80e30e2c81ef1050
0000fb8b0000122b
e3f8f680e000fb2d
0780fd3ee7ccf84d
ffc1e8d40f80f4bb
3ff014007ff0004c
001807651010e709
fffff0db7f3ee858
9c7ff6b5bf7f11da
901ffba0801f088c
dffff67ed13f0564
8ffff119cfff0b09
1fe3ea6a0fc7ecf8
1c00ec9c0e000853
f800ecab7800ec08
f1babca83db443d6
d5c263051b337b09
57afb7cbb46afa01
109386104d69d675
fc07f8673c071255
fffffa9bfc1f1082
07ff13e1ffff049b
063c0b6507fe003d
ffffe8640dffe8ab
007ff884b7ff0698
0000173c0000026a
c3eb0931c000f4ef
07c009cbc7e1efd5
3e0018ea06000699
7e7008a27c600491
021c05a8300018cc
ffbffb3cff9e0dc1
3e3fff03ffbf0620
ffbf0b06fc3ffb5f
ffff05fbffff0a37
0fee06c98ffffde0
07e00fb107e0ef32
0c00f2bb04000723
f823ed6af804f8d2
57b48b5ead75af98
e32b2feef9f99707
1bdf76e819936176
8a3ab599354a9c22
f8000f690000ea20
f9d3100ef803f61a
03f8fb11fbf90197
0000e7cd03d8f9f2
fbfff81c00100d26
03fe126573fffcd6
883ff73e003e0150
fbfff2e5f9ff0813
03c0f7ee83f914a2
0800f9cb00000a67
fa38fe2af800141e
7bc6fe58f1ccec55
8a0108a181c3f8c8
78080bad00100911
f80ff866780ef754
73f3009afbf70edb
03e0f50f03f0f772
03e012ed03f012b8
08000b2700000e4d
f83f036bf807078c
72fd34f53613da8b
08c4619894484d4a
