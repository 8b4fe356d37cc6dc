54b056274d56769d
094a87c357ad7aa1
fc0308a03c00019b
f8730422fc03f99c
03f80ee2fbfb14c4
0178e70403f8055b
0002f09600000517
fff31090ff830af5
3ff81366fffb0d93
380016ff3c08f6c3
f0f3ee71f8030afb
03f8039af1fb05c9
0000f57d02f8f975
f873034e0002f887
01f8eb2cf1fbf53d
0000e94203f8ed95
fc03f4b10602077c
ff0310cfff0307c3
ff01f441ff0bfdf9
ff83189a3f02e726
fff9ee6dfffb18a3
0f80f7800ff81198
3c0010c83e08f13c
f001f00af80b1037
3bf1ba5b4863eafa
e84d4b6a14d30bdd
fc070f562000f024
fc370f34fc070292
f3fdfb63fffff655
03fc12dc07fc0748
0f06095a070cfff3
ff811492ff83fe05
7f000e6e7f80e953
7c0e09517e08185d
ffff120cfe0f0c91
17f8ee6fffff140d
000017e20048f8ee
f033fd8400001337
41fc0d5bf0ffff6d
0004e8e001fc09b2
800110240002fc50
ff01f7dbee03109b
ff85eedaff83f69e
ff83eed1ff870e06
3ff8e8e7fffbf9c0
0f8015460ff815af
7800e8883c001296
f047ec0ff80ffee0
a9dfbc4e35aaf899
a8f5dfcb07c27a35
fe0312ac0000fa36
ff57fcacfe03116c
3ffdf30affff0a3b
03fcfa3c07fcfc18
0e86164b078e0baf
fc0109defe031517
7900095b7800ee7a
ff04139673001171
ffff0271ff0ffde2
3fff04a2ffff1280
000c140318fc115c
f83f0c468007f651
e3ffeb9ffbff0dad
006c05ef03fefa61
8001f4330002eded
e7011214c001f9a0
ff8016feff00059e
7fc018f27f80ffa4
3ff0e8947ff01238
0000175207e0f6ed
f800f24f0000e705
f0bf0321f80ff807
cb38d561916875ad
f9ee69df9f7f7b17
ff0303d781070ab3
ff03188fff0316b3
fffd0071fffb1226
07fc0b181ff8f5ed
0c00f18606c00a96
70000cc13800ea68
e000f736f000f489
4380f430e18009a3
ffc11573ef83f3e8
3ef8edbffff90491
300e01223c7cf615
f81ff66b000ffba3
ffff139bffffe855
07fefab707ff183e
804714db046ef265
8001ed6680030dcf
ff00fc53c70117c7
7fc0154bff80f3f7
3bf001cc7ff011f0
00200f3f0060f0b8
fc070e028000027e
ffff135aff1f03ef
4d2244a112892b60
99071dd70d1655dd
ff830563a187f77f
ff010c1cff01ecce
fff8e9d8fff1fba3
0ff80d2b3ff8e994
0000e9bc04000452
f00110777000f882
e06ffa1de00713fe
81c0027ec1c7ed80
0680fd7703c0efc6
7c1014f20e000835
700e1343783ce7a3
ef97f59df007e77a
fffdefe4ffff0a82
07fc139b07fc01c4
1cff14e00e3e0432
91c30328f9efefe2
8780e91d8381105c
ff0013c8ff800bab
7ff80e087ff01016
003c16271878f502
ff07f2f0a007137b
ffff04d5ff8ff8bb
7aab0f797b8fc52d
90ee3f3949aaa471
01c0f63300c706b9
0700fa4602000683
fff0ee20ff80f13d
1ef0fa517ff806d5
1000f1c30800f683
f01ffcf6f00f0ef7
dfff179af33ff6de
9fe7f06effff0342
0000eae203e0e9cf
6800eb3900000737
f00f160df808f499
c783f82ec00715b4
7ff9f1a1fff3f75f
07f8079507f818d1
3c3e16e60e18f73b
71ef0115fcff0fe7
0381fc0d03c30e36
7f00e7270780029b
fff80b327f300f76
383ee9d27c7c0ecc
ff03fa150007f967
fe51f606ff8315a8
3089cf422d108824
ff7b1a0f13f1c4a5
81e3fa7080e7f304
0180056900000712
fff0f918cbc0e7de
0e38fd532ff0fcab
7c0efd651c08fce2
ffdfecc1fd1ff292
9fff0ff6ffdff32a
3fff11b1bfff095b
000006143ffe0de7
e001ed2800000391
ffeffcbafc0f169d
9fc3e9cbffc7ec33
1ff8ea8a9ff10969
018008e803f8ec15
4400efd500001904
fdffe918fcfffd8b
00c0fe0311eef852
00000e090000161d
fc1003254400fd70
703e0913783c050b
e00303ea80070847
e000fdc7e001ec1e
a9b53cc77bf51938
6d30683753419326
81ff0d6d80ff165e
00c0113c00ef0868
03e0f41f83c1fb25
0600f17403f008dc
fc0ff5232e0ce732
ffcff893ff8ff260
0f81e8b2ffc7f66d
7ff801091f90e86a
181ceef37ffc04cd
f807f2ac1006f63b
ffff024cff1ff619
1fe3f321ffcfe74f
3cf80dde1ef1ee67
00e0f1e711f8ffc1
0000ede10000fceb
fcff12deec1bf12c
00ecf48870ffeee7
0000f85f00e007c6
c000f4338000121e
e03e1367e000eb29
c043fb248047177d
8000159980010268
05a6c08c255c576e
651548543e8f90f1
80ff171e807ffdf8
00e6165800ffed0b
01f0141900f3182b
0000f57200c003ed
f803021f0000e868
ffe3f2b1ffc316bc
0380094437e0f643
6f3004b5070013d8
7c1ced947e7808ea
f007e9b63806004c
ffe3ed83fc83f3bd
0240051bffe1f722
2078f71a0030f699
00fcf32e70fceb64
0000f9a6000ef8f6
ec7b0c86c003f826
007e08b7fdff0cdc
002ff769007e177a
c0030f690003f898
e03f0c09e03f1125
807f0982807fec89
800fe826803ffa83
96670bcaf720be1a
7f82a5b0695b21fc
c1ffe7f4807fec71
007e0cba81ffe7a7
00fd034100ff1117
00000efb00fcece8
c00111be0000f59c
eae105a8e003f827
01c004b440e0ed4d
0200e7e50000fb41
7c0c016dec00f5d4
f8070a26f806f939
f8e1119bf803e84a
0000122960e0023a
c038110400000bdc
efff142dffff06c5
0007fa9f01fe0b7c
c033f0428003fdd7
e0ffe7e4f0fff870
803f1126007ffd90
e01ff5ab801f05ed
ef3ff87ef33ffe51
fc7ff6c19e7f05b0
839f027c91ff0729
aae759cf5bda0b86
a4cfcc1a6d7261f1
f9fff40d803ff43f
03ff10c5f3fff698
807f1232047f02e4
002e0da2007ff60c
c007eae40007fc20
ca79f95ac02305df
03fcf75bc1f8ff05
0200f1e901c0f7b9
fc00f4bd8400140d
fc07f0c4fc0f1866
f873128df803036a
003c07c5c078ed17
cb9f1168000cedaa
ffff0010ffff06a2
026ff84b07fff053
801314f10007063c
c07f02edf07b0ca7
001ffc69003ee72f
fb9fe95bc01f1484
ffbfee17ffbf0493
ffffebf5be3ffbda
b7ff1345fffff87f
848bf62869e4dd3a
75c0c3ec209c7ab1
f9ffeade801f1167
03feeab6fbfff761
083ff18a003ef6c1
fbfff76ff9ff0944
8bff06ff81ff0b66
8a3f065d81f7fcda
fbffffea81fd02c1
0206fcd403ffec01
f803f5130001053a
f807f5a8f80700e2
fbff0b31f817feea
821fea8ff3ff0188
fbc7f3e8000f0634
03f905ebf3f3f37e
023e061003fc0017
f83ffc11000e0f9b
fbff1349f9fffbfc
881fe8ad803f0fee
fbdff3b2f80ffc6f
0001fe8ef3c7ef4b
7818f86700000fd1
73fe18b5fbfff284
fff90192fffbec8b
0f80ee320ff8fa95
3c00f82a3e08186e
f001021ff80b03d4
e1fb0840f0f3f51d
07f8fbf103f80eaf
06080dd207f8fe5d
1802e9140000ea37
fdf3ef92fc03f9ca
07f80446fffb013b
1c72e7ff060006d6
10f802b0f8fbeac7
0000eebd0008eb43
e603009ec303e9c5
fc03056fee03f200
fc7bec81fc0302d5
0008182ef079045f
000af19f00001010
c08bfb78c071eefd
c3f30b5e0180f633
0ff8f3adcffbe738
0000ebde00f8e8b9
51cb5ca7d6640d99
7b9395d596831a08
3ff8f651fffbf3b2
0f8010de0ff8f9b1
78000edd3c001742
f0470f66f80f12d4
83f108dfe37f0cb6
0ffc166f07f800dc
1ffeec811ffeeeaf
be0708b43f0eee38
ffff1532fe07f8d1
17fc0d43ffffef9c
3e36fb070e00109f
f9ff04cdfc7f088f
01c6033501fe0b3a
860107b783830ab5
f801056f4c00e7d2
ff3f04f5fc03098a
be3f0687ff7f1685
d83f018f9c3f149d
81fff20cd07ffbe9
03f2efd383ff12c3
0c78eaa807f806aa
003cff57007c15bf
64d2df470ba50f30
b9ea9ea811c36513
3ff013457ff01620
0000eb1b07e0f24c
f800ee73000009d0
f0bff578f80feaf8
c7ff0beef3fffc87
0ff8feaa87ff03e8
3f8805f50fd8e783
7c07ff8b3e040bb4
fff3f1fcfd03ecfc
0fc80020fffbf810
1c0005210e00f41f
ffffffe7fe3ffe24
03ff16e4fbff07c8
0001f1e203fff5e4
f800fd8600000111
fb9bf5ecf1030675
ffbfecaaffbf1258
fe3f11afff3fffd1
ffff009cfd7f0c10
07f3ecde93fff952
0c38f8080770f512
f83e0bca3c3c081a
19dfee7d70508c50
09936090c2340c2a
3bf016207ff0f8d9
0020f9430060f0f2
fc07f59a800002f6
ffffede9ff1fe72a
07fd02faffff0346
07c0ef0407e0fa91
0800066b0400ff2f
7000011d7800031b
f3e10414f000f6c3
07e0f103e7f9ea65
0c00e86604000915
fffff610fc11088d
1bfefa6cfffffc0e
00000d3e03fef908
f807fc27000000e8
f3c3f30af18307d9
0f80e722c781ff7c
7e1f10203e00f788
ffff17baffff07c7
07fcf85dbfffed7e
0e18f94a07101682
ffbffec9ff3efde1
73e7992e0972ff19
0edee8def26ef44e
7ff80f317ff0f864
003c0fb118781538
ff07ee87a0071674
ffffebc9ff8ff12e
3ff90e85fffffee6
00e0fe2301f00fa5
0000fea70000f2c6
e000fa21e000059a
e1f31104e003fa34
00e002d7c1f0f931
0000fc5f0000f86b
fff1f6abe3011602
3ffcfbe5fff9fd44
000cf2e11ffc06f1
f80ff7320006eb90
f3e30029f8e716d5
0280069201c0f452
7c00e8dd0400f16e
fffbf3b9ff80f083
07f8ef357ffc0df3
0f00078707800e10
ff9f164bff820502
abf5e263268ab44b
ea8e6c02bfe8e737
fff8091e7f300b2e
383e0f6b7c7c0e67
ff03f9f70007119d
fe51f761ff83fdbf
38f8e8d77cf818fb
00780e6d00f80aa6
00060f5700000c3c
f00f0e25c00f09ed
c0ff1438f0ffee93
0078e95880f91381
000204da00000012
ef81f0d4c30312e5
7ffc09fcfff118a8
100c05c93cfcf806
fc0ff0d600060670
f9ff16edfcff02f9
0000ee5900e0f8e1
4000064b0000ecb0
fff1e910e181ef65
07f8032067f81122
000016f6008011f3
ff81f96c60800854
96d08d2064cb18d8
56d12b2085538a97
fc100311440013c9
703e06f5783c15ae
e003ff8b8007fc67
e0001259e001f312
707812456030fb0e
007e0cec61fc03e2
801ff652003ef253
fc3f0043f81ffda9
fffff361fffff971
007ee94900ff0066
81cfeb08007e08ae
8781f0d283c7f797
7e7003438f00eb05
380c00a47c78efab
e607fcb9100610b7
feff1519fe7f13b0
006c182138fd0b56
800313780000e807
eff1120dc3c307bf
04f8feae0ff80c22
0000ea4f00400590
c000f52f0000ea52
66974afed7c83d4f
d9373549d9c1e3ac
c000ffb480001583
e03e13b6e000fb3c
c043ee358047f2b7
80000bab80010bd8
e3fff10bc0101825
87ff1220ffff0f12
800ff176001ffd87
ff9f1060f80fec8d
ffff0ea7ffffebcf
1e7f16533fffebe7
81ff0bc510ff1755
07c1eb7483e7eeff
0e00f6ad06000fe0
fd8ef754fc381577
df031030fb87feeb
ff7f1470ff130d55
3f7ef20dff7f07dc
9f8ffb7f1f3ffd22
dffbf7a6dff7e782
007818cb0ef80786
006e17a9003c076d
80230599c067ff93
4bedb7cd54fa68cf
c61d14f58c44b067
c003120d0003f2dd
e03ff90ee03ffe55
807f0c2d807f0a54
800f06af803ff4e7
efffff7dc11ffae2
1eff0cc3fffff00e
1007fb21080eeee7
f7830454f387f434
7ff9f7dcffd3e833
3c3e02343e3c0023
fbff04d779fffc90
03e00b7203ff0a8d
0000f3e4000012a6
ffdf147ffc00e9fc
3783e775ffc7f6bb
ff9116a30f01149f
ffff0ed6ffbdf765
bffff14cfffff323
3ff1efbabff7f164
0038f64200381824
f1ff08c1483e17ef
803ff20cc3ff0965
698c19657a7ff975
2f561d5dfdbf6078
e01f01b9801ff982
ef3f0c33f33f16f2
fc7fea2e9e7fe70a
839f114191ff132b
cff704d487cf01df
1e38f0918ff9ed55
78060edf1c0cfc54
d7c306a7fbc70fea
0f8008f10fc0098d
7c1818f23c00e837
ffff00e8fffc0175
00f8fbd103fff521
0000f1c60000ec19
fdc30417e00110f8
23c008eaffe51533
0f80f1890780f393
7fc0f292ff8014d8
3ec0f2d57fc0e827
39f0fae63cf0eb05
001cf30322380705
f9ff0b62fcbff37f
003f1242b3fff82b
b8e0e68ce89c3913
b402f9f8f3a550b3
fb9f0935c01ff9ca
ffbfed1affbf0525
fffff2c2be3f149b
b7ff0450ffff0b05
07e30a7907e705a1
0c00fda90fb0fa9f
fdef11673c0ceb9f
b7e10c11ffefeaa8
040009cf07c0f5b5
7c00fbcb0c000b98
ffff0e0afff71125
01fc0f6b07fc15e5
000202dc000c0f88
f843f9e3c003edc7
03c006e9fff90a31
0f800a8703801700
7e00f79c4f80eda8
3800fabf3c000a6c
71f8f5487800f444
0004fec1421ce78b
f1ff0b4cc81f06cb
003c0c6d03ff09bc
c2d87272f087adf6
ead75e64dae314d5
fbdf07d6f80ff022
0001eb59f3c70cee
7818fc48000005a5
73fe1084fbfff729
03e0f3e403e0e7ae
0000fe7502000a0d
f9c7ef457800fe2a
03f1f409fbfff857
0000f69b03e015ef
f8020f840800ee27
f3f9ffeffbf3ff48
03fc17ff03f815d4
000f03ee03fe147f
f9f30f718807f1b6
83f8f421fbfb135c
03c0ec4103e002cc
0a00026d000009ba
7800ff6e7000f864
fbfffcbdf820f954
00040c42f3eee7f2
fbffea5a8803000a
003c0661f3f8f330
a25d10e9dc728336
6027c58bc07daaea
e678463dbd83fafd
1d78b0b48bea314e
f803fbad00000651
f0fb0ef5f8030c37
03f8034cc1f90b33
0000031803f8ee25
fc0307660000f5e7
fffb0974fff30a11
0078f8143ff80c77
0000f488000812bf
c0f3f3f2c00309a2
03f802cbc1fb044a
0c00f81e0688faf6
f9fb02affc03f9d8
03f8f0edf1f9f84e
0200ef3303f8f2f6
fc03f8a20e0205ad
fe730d9ffe030644
3000f602fc0bfeaa
fd03138bd0030c57
fff9f3cefffb12d4
0f80fa010ff80d89
3c00fa9b3ef8133f
f00101af380a0335
3e54e1e1a04344d9
5c446daa06925895
fc0701b3bc070b47
fbfff986fc3f0ac5
03fc0539f3fffcd4
030cfff403fc0cbd
ff03fe760706065b
fff90e07ff830ea3
3e3c12fe7ffc0b9f
ff3f09c23d3e0732
ffff0dddff3f0e6d
1ef8f26fdfff0fae
000011631800f77e
f07bfdc550000e38
01fc09dce1fdffae
0000eef101f80743
ec0305840000fd81
ff03f97cff030b8f
ff0ff21bffbff89f
ffc7f252ff0f0a47
bff9f26efffffaf1
0f800fa70fc0f97e
78000b0e3c001093
f005012f780a0295
e5a06199b737d49c
317abea467e76026
fe070cad3c070173
ffff070cfe1ffd6d
07fefcd9fffff65b
078c084f07fcfbcd
ff830ef30786107c
fc81f20bfe81075f
781c06927818077c
ff9ffe23709ef092
ffff0182ffbf0192
3fff0343ffff0d81
30000e483c001113
f07fff2ef003fda5
81fe06a3f1ff0a9e
0004fcb101fcfbf2
c001f7940000f23e
ff010dd5ee030bef
ff87f2dbff81f7ef
7fc313837f8709c7
3ff0eed5fff3fa51
07800f6707e0f98e
78000a5e20000781
f0070ac7f80eef99
ae4406c0c7768206
eb21021493381b35
ff030c2d3e000e7d
ffff071cff030348
1ffcfcd9fffdf6ab
07cc089f07fcfbcd
1e4008970fc011ec
0000f11d1000efe9
70000de27000fba3
efc3fe33e34007d4
03c0f60703c0032f
0c1007960600ffc8
780f0193780c1193
e03f0967f00f0fa4
ffff0f9cefffeec6
00fe04ff03fefc22
8003f7540006f30e
e1010e05c001fba1
ff8010ffff00041f
7fc013037f80fff5
3ff0eed57ff00df9
0000115300e0f549
f807f90b00000761
f9fff2aafc1fef99
71d93c16f1c2955a
3db0b7298d05db97
ff030fd43f0002e8
fff10da7ff0112af
3ff8f8cefff90062
06e8084707f807c9
1820efa90c60f577
e800f73a20000a42
ff8fecc0f9030afa
ffe3f649ffe713fb
1fe0f0ffbfe010c4
000010830000f143
f80e0fd4e800f27a
f39f0a5ef90f127e
ffff0eaccfffedc6
07fefc580ffe133f
1847101c0e7e0393
8101f2c79003097f
ef8010cfc7811208
7f40100cff80f748
3ff8edf87ff00d71
00200b0f10f8f843
fc07f8ab8007fc66
fffff2baff1fee4b
f628a2a7f57f140c
e6eb35de6127d17b
2700f04f23800474
ff80fc84ff00081d
7ff8f045fff0efd9
0c60f4971ff80a0c
3218f9f30000efcd
ec0ff522e40cf65a
ffdff7ebffdff392
1ff9085c9fd70d67
3ffc0bc83ff8ee6e
000003c200000648
fd1f125ef807f75a
ffc7f2d4ffff024b
1ff9f5829ff3f9ff
0ffc0eec1ffcf0fb
3c7f10910e3e0313
b1c70279f9eff4d3
0780ef0e83830c6d
7f00ee284f80025c
7ff80a797ff00bc7
103c10583c7c0b7d
ff07f3488007fe98
fffff09aff83fedf
8eb977fd3e045826
3ff7242476d1e22a
0000047401c0fa34
ef80f59e0100fbf7
7ff00576fff0f361
0c00f8c41ff8fbd2
fa1e0c581990f484
dd07f5f1d4070f9f
ffe3f2b0ffe7fb64
0f80eecb0f80f103
7ef8f12f7ff001ca
1006fa3c380cf3e4
ff87fe0bf807f78d
ffe3f721ffffed06
0ff0f03b0ff007fa
0780072907f81242
7c1c114706001385
f9ffef79fcff0c38
03c0fd2e03c309e7
06000baa0380020c
fef808437e000c37
383ef0337c7c0acd
e003006c8007fdf8
fc41f9d2e603f643
b6189588ba212cdd
203483df3daf6416
00c0052381e8fbd1
83c0edaf008003ca
0ff0fd6ce7e0fab9
0c08fdc30730fe14
fcdff5837cfefdf6
930311bd0001f59b
6fe105a7ffe3f782
0000fd380cc0f207
603804d510100485
70060d44780cec14
f1c3f70ef007ecbb
27e00239f7e3f384
01f0134204e0052c
008006d901f0f0b6
4400f48600001305
f9ffeee9fc7ffe4c
00e0feb401fefa63
00000aca00000f9e
f80002964000fe51
703e0684f018f01a
c003ffec8007fd58
c0000e4ac001f663
6b02e41114e0024d
9b48155c3afe10ab
80ef06a980ff0a8e
01c1fc8600c60d0d
03f006bd01e0f77f
0400f9230200f535
ff6ff4f1fc66f764
1183ed8030000f8f
cff0ec7bdff30c17
0000ef130f601049
40000202100003f5
f007f017d00cf5ea
f3c3efb4f007e779
0660045cdff1f993
30f80b0f0070f9ba
00e8f59800f8ffe2
0000f2b20000fdbc
fcff0dbfec33f52d
00fcf789f8fffb31
0000fa0f006c127b
c001f73480000cbf
e03f093ae001f16a
c06f09ae807f07d5
8001089c800308a9
66373f3694a2fe8a
9929822728c4fea8
80fff1fc80ff111f
00ff131c007e11f9
00f0032e00f10f6a
0000ee990000f8e3
f82bf6dde000f82d
fff70341ffeff562
03b0e9ce83f1fcd9
7e2e06fb07280416
f807efc9fc0ff175
f80f0877f80ff51d
fff7f1b4fdef012d
00180e2aa3f90b30
607ef94b0038f8ea
01fef70fe1ff05d6
0003fc4f000efaf7
e87b0907c003fa67
007e0618f0fffb11
002ff9fa007e116b
c00f0c4a8007fa79
e03f08aae01f0c66
c07f08be807f0735
800f049f803ff868
a303e409c8c0f174
9159eefe0d87a832
81ffef5881ffede5
007f0ca801ff09fb
007ef9e201ff02b2
0000f8ed000c0b7c
c00bfa1880030e0f
f1f6fe5bf9ed04a9
03d0f99c01f303d5
041403900208ee06
f80ff55dfc0e00fe
f80f07e7f80f1327
f1f70f2ef84ff8d9
00080d5a007103ec
f83f0e650014097d
c3ff0feefbff0566
0007fc2f03fff4c4
c833f4838003fe58
fa7f0f5af87ffa51
803f0c57003eee4f
f81ff83cc01f0f65
ffbff388f03f0c96
f9fff623bc3f0f8c
83df0c72f1ff0f1c
7e0e2c35546f0e00
7c1907f417e7ea06
fbfff90981ffeeb8
03fff0c703ff0bf6
83fff85d03ff0ea3
802ffcf103ff0ba3
f80704cf8807f015
f3f9ff46fbf30419
03ecf98a03fcf9fc
00000f7e0200f53a
f807f2abf800f7ae
f807f8b9f8070737
fbfb0872f9f30d4c
001c05a683f8f158
f9ff04a6881ef14b
83ff08ddfbff04e3
023e04b103fe0068
f81ffdc20007047d
fbff0ddaf9fffd9d
081ffd7a803f0bdf
f81ff7ccf81ffdbf
f81f088af81f0cb6
f9fff5b3001f0725
03ff0d32fbfff9da
fff9f3cefffb12d4
0f80fa010ff80d89
3c00fa9b3ef8133f
f00101af380a0335
f3fb0651f9f3f7ee
03f8fd2203f80b0f
00780ae301f8fede
0002ef350000f0b8
f803f2c3f803fb9b
c7f90377fbfb012c
0c78ee7f067805a7
00f801e118f8ef88
0000f31e0008f2b4
c203008f000200e7
fc03046fee03f681
fcf30276fc0301f6
0078038ff8fbf212
0000099100080ebf
c003f34ec003f54f
c103f8b4c003fcf9
c7f9ef09c7fb07df
0000f11a07f8f79e
b6d30ad82f89927a
9f7a9b2edc6c9354
bff9f26efffffaf1
0f800fa70fc0f97e
78000b0e3c001093
f005012f780a0295
c3f906cfe1f3f75e
07fc10df07fc008d
1f7ef2320ffef34f
9c0706d51e0ef289
ffff0f63fc07fad2
97fd09a4fffff42d
0e380527073002f7
f8ff035efc7f065f
000ef2e000fe081b
c707eed681870806
fc0303ffce03ffff
fc33072bfc0306ab
307cef52ff7f03f6
803f0f6e003e0588
c07ffd3ac07f013f
83ff0c0481fff6ad
07f8045b87fff324
003c0e8f0cf8f149
2fa32a9e906d10c0
aa7dd9862bac78f0
3ff0eed5fff3fa51
07800f6707e0f98e
78000a5e20000781
f0070ac7f80eef99
c3fb08ffe3fffd08
0ffc0fff07fc002d
3fbc04861ffcf29f
7e07ff9c3e0e0895
fff7f62dfc07f0dd
3ff9001cffff0f13
1e1003c20f00f76f
fdff0038fe3ffea5
03ff1065f9ff02fe
8287077603fff8c5
2801fdc7040100d2
fb130506f803038f
ffff0d89ffbff88d
bc3f0448ff3ff0eb
f9ff0961fc3f0d1f
83fffa9393ff004d
0678f7d307fbf1cf
183c05eb0c78fa29
127c566d3632c565
b34eda657c10dbaf
3ff0eed57ff00df9
0000115300e0f549
f807f90b00000761
f9fff2aafc1fef99
87ff091ff3fffd88
07c0f51507f8000d
3e0004e60fc0edb4
7800016e3c000965
fbc3f51df803f18d
2ff80041fff9fa11
0e000bbf0700f6ff
ffff0038fc1006ae
13ff1145fffffd8f
0003f59303fff8c5
4800edc300000122
f1830506f803039f
ef9d0e29f79bf8ad
7e1fffa23f1eeffb
fffff27fff3f0d6f
07fffa73ffff005d
0730f80307f8f15f
ff3e062b0f38f9a9
846c1dd346e91e73
86ef14ffbd846877
3ff8edf87ff00d71
00200b0f10f8f843
fc07f8ab8007fc66
fffff2baff1fee4b
1ffd029bffff02c7
02c0f30503e0fc22
0000ff880000f6f7
f000011e6000049b
e1c30d45f001f944
03e0f504e3f1ef96
0000fddf0000fb0c
ff11f94cfc00065e
7ffefd56fffffcbf
0028eb4207fcfad9
c807fd3800000099
f1c7063af807fdb7
07800573e3c1f67b
7e00f9c90f00ede3
ffff05d8fe000d41
1ffcf12fffff10eb
07000f7307f8fabe
ffbffea20f00fa9b
1e7296352a3b64db
8db0fdef11426b92
7ff80a797ff00bc7
103c10583c7c0b7d
ff07f3488007fe98
fffff09aff83fedf
39f8ef88fffbfee7
0060fec400f80827
0000fee80000f667
e0070b26c000040b
e0f70d85e007fbd5
00f8ef79c1f1fb12
0000fd5f0000fa9c
ff83f515c00011e3
fffc07edfff9fe25
103c04da3ffc0552
e007f9430004f061
f9ff10bef807fcc8
00c0f773c1e3000a
0000f51f0000f2b1
ffc1f424f800ee9e
27f80aa4fff8f69a
0780097107f8f546
ff8003530f800568
b8a6265195c39ee3
f0d01c801d06406e
fef808437e000c37
383ef0337c7c0acd
e003006c8007fdf8
fc41f9d2e603f643
30f8eed87c7012ec
007c0b4e00fc07d7
800ff647003cf6a4
f01f0a86c00f070e
e1ff0f49f07ff3d4
007ceee980ff00b7
0006037b002c0043
c783f4c3c1830e46
7ff8076defc11379
381c00e53ef8f987
c007ef4110060ca8
feff0ffafc3f028a
0060fae2f8ff10fe
0000f2110000f30a
e3c1f3b6c000048c
07f80da3eff0eed1
0000f07f07f80211
4000f83f000010a7
22b1f43ce2e64aae
5c49bbde332d4af0
f80002964000fe51
703e0684f018f01a
c003ffec8007fd58
c0000e4ac001f663
f07c0d66e030fc7f
00fe096de1fe02e3
801ff913003ff5c4
ff1f0c81c01ffe4a
fffff6d2fffffb62
007fefaa9ffff228
81eff039007e062f
83c3f3e383c7fa08
0e00fa7e07800c91
7c1c00757e38f37c
f207fdaa780e0d68
ff7f0f71fe07f407
187e0967ffff0bd7
8007ec58002e11a2
c7e305efc1070ed9
07f808d3cff10cce
002004410078ff3f
c020eeb30020ef8f
72268377ab23c15d
cb2175e144f922f7
c001f73480000cbf
e03f093ae001f16a
c06f09ae807f07d5
8001089c800308a9
e7fff4ccc0191296
8fff0d71ffff0b93
000ff517041ffe28
ff9f0b41f90ff14e
ffff0ac8fffff1df
3e7e11a43ffff178
91ff08b638ff1276
03e3091383ff084e
0e00f93e07800c31
fc1cf8c57c00f0ad
ff870cd1ff8fff5c
ff3309d6ff030996
ffff0b37fffdf9e6
9fbffe033ffff55e
dff7ef939feffcbf
0078f9739ff9fa17
003c054e007811dc
803ff6fd803e11ca
f7809fb205ff4ea0
b9fe4d91688d7b9c
c00f0c4a8007fa79
e03f08aae01f0c66
c07f08be807f0735
800f049f803ff868
cfffffdec39ffc43
1fff0944fffff3cf
1807fc821c1efda5
f7830345f187f765
3fd0f99defc1ed84
3c3c01b53e10ee48
7bff03c87dfefd81
03fc147e03ff082e
0000f73500800e87
fc01110840000d99
ffc7feccffcff93c
3f80f57a0f810fef
ffbcf9c6ff911064
3ffff5c47ffe0b47
3ff3f5253ffff51d
003811853ff8f45b
e83e11af003c0660
803f0da3f07f06b2
4d70819d6b4bc595
a85ea9c8549e50d6
f81ff83cc01f0f65
ffbff388f03f0c96
f9fff623bc3f0f8c
83df0c72f1ff0f1c
87f3085a83cf015f
0e10fe9a0ff1f1a6
78060a2f3c08f11f
f7c304e8fbc70b5b
0f80064207c0f8d6
7c00fd6c3c00ef08
ffff00e9fdfc0126
03fc0c7c33fef752
0000f5170040f17a
f803fbf40000f6a5
ffc0f87cffe31054
0780f7040780f714
7f800fc97f80f249
7f80ef587f80f673
7df0f0167e00f755
001cff723bf8fc47
fffff63f001cf694
87bff9dcffff0843
fa07683c0938d1e4
a08e66736f29cc0b
f81ff7ccf81ffdbf
f81f088af81f0cb6
f9fff5b3001f0725
03ff0d32fbfff9da
03e1f73503e70432
0000ff460200073e
f8060a1f0800fedb
f3e30972fbefefe9
0000f96c03c0f856
7800fcdc0000f2e8
fbff0a8bf8131453
03fc11ef73fc11f6
0006022d03fc0fcf
f803fb648807f667
f3e10f74fbf30e9d
03c0f1d203c011a1
0000023e0000071b
7800ffff7800fa95
7810f7e57800fc3f
720ced6cfbf8f7b9
f9fff0eb0006ff32
001f0552f3ff086d
88ae87e058b08395
363110c7b8139dd6
49d02870c6a3ec7c
0c226b82d0957e61
19f8f23a1cf80a39
0388fd8f03f8fc14
0e0208db0380017d
fefb0614fe0308f8
3808f314fc71088e
e003008d00000760
fc03fba3e603f954
30780000f87b0000
0078000000f80000
0002000000000000
f0030000c0030000
e0fb0000f0730000
0078000000f80000
0000000000080000
c7830000c1830000
fffb0000cf830000
38080000fef90000
d003000010000000
fefb0000fc030000
00000000f8f90000
0000f5520008f66b
e3f3f697c003035d
a71a5870c3916c17
bc70d8466d689623
fdfff2eabcff08d9
00c8ff0501fcfc34
0000085b00800b8f
e80102474000fee2
700e04d5f031f38b
c003ffcde007fdb9
c0010b3bc001f934
e07f0000e0310000
00fe0000e1ff0000
800f0000003e0000
ff0f0000e8070000
ffff0000ffff0000
007e00009fff0000
81ff0000007e0000
83c3000083ff0000
0e00000007800000
7c0c00007e300000
f207000078060000
ff7b0000fe030000
383c0000ff7d0000
800ff219803f0d43
cff704afc10709ba
5a7a3e2824585617
c24d13c235866322
fcff09cf3c30f74e
00fcf9fa70fefca2
0000fb4f00640d9c
c000f9750000098f
e03f072be011f54b
c06f074fe07f0656
8001061d8003062a
e7ff0000c01b0000
8fff0000ffff0000
000f0000041f0000
ff9f0000f90f0000
ffff0000ffff0000
3e7e00003fff0000
91ff000038ff0000
03e3000083ff0000
0600000007800000
fc0c00007c000000
ff870000ff8f0000
ff110000ff030000
ffbe0000ffbd0000
9ffffeb49ffff7ef
9ff7f4c49feffddf
b07b75557bbd5442
8077724e036fc184
f87b06982000fef9
007e0439f0fffc42
002ffbcb007e0cec
c00f089b8007fc1a
e03f064be01f0907
c07f063fe07f0566
800f032f803ffab9
cfff0000c39f0000
1fff0000ffff0000
180700001c0e0000
f7830000f1870000
7fd00000efc10000
3e3c00003e100000
fbff00007dfe0000
03fc000003ff0000
0000000000800000
fc01000040000000
ff870000ffcf0000
3f81000007810000
ff9c0000ff810000
3ffff815bfff07e8
3ff3f8963fe7f7fe
1da07d6ac995e137
ce248ce740d3faac
e01b06e80000fee9
e07f0bebe07ffb62
803f08c8003ff2af
e11ff9cdc01f0ad6
fe3ff689f71f0a37
fdfff8b4fe7f0b9d
83df0913b9ff0c0d
8ff3000087c70000
1e1000000ff10000
7c0600001c080000
ffc30000ffc70000
0f80000007c00000
7c0000003e000000
ffff0000ff7c0000
01fc000037ff0000
0000000000480000
e003000000000000
f7c10000fbe30000
0f80000007800000
7f8000007f800000
3e80f3a93f80f954
79f0f4773c00f986
8f3d216d41140967
5ec0a76389bd820b
c01ffe138007033e
c07f0409e07ffaf2
801f08e8803f086f
ff9ff92dc11f0a96
fe1f066bff9f09d7
fdfff7e4fc1f0abd
37ff0a03fffffb5b
0fe1000007e70000
1e0000000fc00000
ff8e00003e000000
ffe30000ffef0000
0000000003c00000
7c00000000000000
fffb0000ff810000
00fc0000fffc0000
00060000007c0000
c003000080070000
c7e10000e3f30000
07c0000007c00000
1f8000000f800000
6000ffef2000fbf6
7b10f9a67800fd5f
a1093f5adb39aaa0
b2741799215bba42
e03f0000801f0000
c1ff0000e07f0000
839f0000813f0000
ffcf0000c78f0000
3c000000bfc30000
f911000038000000
67fe0000fbff0000
0fe0000007f00000
1e0000000f800000
fc0300007c000000
7ff90000fff30000
0000000001e00000
fc00000000000000
fc710000fe030000
007c000078780000
003e0000007e0000
c3a70000810f0000
8ff90000cff30000
0ec000000fe00000
0000000000400000
4000000000000000
fffb0000f3000000
1c7f72016088eb12
bc4479e77bb98c36
ff3f0000801f0000
ffff0000ffff0000
07cf00009fff0000
1cc300008fc70000
0000000000000000
f983000060000000
c7f80000f3f90000
07e0000007f00000
3c0000000e000000
f801000078000000
f3f80000f9f10000
000c000003fc0000
c803000000020000
fc310000fc030000
7bfc0000f8380000
87ff0000d3fe0000
8fff000087ff0000
1ff900008fff0000
082000000ef80000
2020000000200000
c0070000800f0000
ffc30000e3870000
a1380150caae7ec9
f19eca3b8ed0b791
ff9f0000bf1f0000
ffff0000ffff0000
1eee00003fff0000
1060000018600000
0000000000000000
f9f70000e0060000
07f80000ffff0000
06c0000007f00000
0800000000000000
f8030000f8000000
f7f90000fbf30000
022c000007fc0000
8803000000060000
ff110000ff030000
ffff0000ffbd0000
1fff0000ffff0000
1ff700001fff0000
1ef000001ff00000
0018000000300000
e03f0000201c0000
c0cf0000800f0000
80410000e1e70000
1ed6b9084c52d372
27bfe9977ca95cc5
7f8300003f870000
7ff00000ffc10000
3c2000003ef00000
7038000038300000
c00f0000c01e0000
ffff0000fc070000
1ff80000ffff0000
0060000003f80000
0000000000000000
ff070000fc070000
ffff0000ffff0000
017c00001ffc0000
8307000000060000
ff830000ff830000
fffb0000ff830000
3ff800007ff90000
1fe000003ff00000
387000003cf00000
001c000000100000
e03f0000e03f0000
c06f0000801f0000
00310000c0f70000
535d3847a1142bed
37bd36b8cdf72163
3f8000003fc00000
7c0000003e000000
700000007c000000
f1bf0000783c0000
c60f0000fb9f0000
fff70000fc070000
07f80000fffb0000
0038000003f80000
c806000000040000
ff870000fc070000
fff90000fff70000
003c00000ff80000
c787000000040000
ffc10000ff830000
3fc000007fc00000
3fe000003fc00000
3c0000003fc00000
3038000038300000
f01f0000701c0000
f03f0000f03f0000
847f0000827f0000
803f0000807f0000
e92c990deb8051ea
eb096898db04838f
0000000003c00000
7800000008000000
f8000000f8000000
f9ff0000f81f0000
00070000fbcf0000
f9e1000008030000
03f80000fbf10000
03fc000003f80000
88070000000e0000
f8030000f8030000
71f00000fbe10000
03fc000003f80000
03c6000003ce0000
03c0000003c10000
03c0000003c00000
03c0000003c00000
0800000000000000
f81c000078100000
f81f0000f81f0000
f83f0000f83f0000
001f0000023f0000
f83f0000f83f0000
fefb0000fc030000
00000000f8f90000
0000f5520008f66b
e3f3f697c003035d
07f80974fffbf1d2
0008f49f07f80152
c003fa8f00000bc8
e8030000e0030000
f0030000f0030000
e3fb0000f0f30000
0788000003f80000
fe03000006000000
f9010000fc030000
fff30000ff830000
3ff80000fffb0000
1ff800001ff80000
3ff800001ff80000
338000003ff80000
fe03000027020000
fc030000fe030000
fffb0000ff830000
0f800000fff90000
bbd267f5ed3ca071
e2e03593ce6784e9
ff7b0000fe030000
383c0000ff7d0000
800ff219803f0d43
cff704afc10709ba
07f80624cffb09cf
007c0e5b0078ff8f
80030cb80006f3cf
c0030000c0010000
f0070000e0030000
c1ff0000f0f70000
0380000001f80000
4f00000002000000
ffcf0000ff8f0000
bfc30000ffc70000
3ff000003ff00000
1cc000001ff00000
0000000010000000
4180000060800000
4600000043000000
fe030000fc030000
fff10000ff830000
1f8000007ff80000
915725a3727aa8c1
c135cd9b62fc86d6
ff110000ff030000
ffbe0000ffbd0000
9ffffeb49ffff7ef
9ff7f4c49feffddf
0078fb749ff9fc18
003c03af00380ccd
c03ff9eec07e0dcb
c00f000080070000
f01f0000f00f0000
c1ff0000f07f0000
01e8000001fd0000
0300000000000000
ffc70000ef810000
3fc000007fc30000
3fe000003fe00000
382000003c600000
6000000030000000
c1ec0000c0f80000
0000000000000000
ff010000ec000000
fff10000ff830000
3f8000007fe00000
7a2d285004f7ca68
e42c8c5fc30a94bf
3f81000007810000
ff9c0000ff810000
3ffff815bfff07e8
3ff3f8963fe7f7fe
00380cc63ff8f88c
c87e0cef003c0471
803f09d4f1ff04e3
c80f0000801f0000
f81f0000f00f0000
cfff0000f37f0000
01fe000001ff0000
0000000001c40000
efc0000086010000
33c000007fc00000
2e00000007c00000
7808000028000000
f07f0000f83e0000
81ff0000d1ff0000
0000000001c70000
ff03000000000000
ffc10000ff810000
3f8000007fc00000
fc1bb039263d4300
0edc06ad24451512
0f80000007800000
7f8000007f800000
3e80f3a93f80f954
79f0f4773c00f986
221cffb373f8fd58
fdfff8ff001ef8f5
823ffb1dfbff05a4
fc0f0000000f0000
ffbf0000fd0f0000
ffff0000ffff0000
1ffe00009fff0000
00c6000001fe0000
8040000000000000
00c00000e0e00000
0000000000000000
f81e000040000000
fcff0000fc1f0000
93ff0000fbff0000
0006000001ff0000
c783000000020000
fe000000fe810000
788000007c000000
5c3b7fd20b16ec03
43e0ea732e3b14e3
07c0000007c00000
1f8000000f800000
6000ffef2000fbf6
7b10f9a67800fd5f
5e1cf20dfff8f9ca
fd5ff4ec1c06ff53
071f03d3fbff063e
ff0f000006060000
ffdf0000ff870000
3ff90000fff70000
3ffe00003ffc0000
00fe000039fe0000
0021000000020000
c07c0000c0790000
0000000000200000
e007000080000000
fc7f0000fc0f0000
33ff0000ffff0000
00ee000003fe0000
8043000000060000
00000000c0010000
f000000060000000
0d301718118b3d4b
bd9efcd4e9ee74a0
0ec000000fe00000
0000000000400000
4000000000000000
fffb0000f3000000
be0c0000ffff0000
f9f3000038000000
27880000f3ff0000
ff03000006040000
ffc30000ff830000
1f8000007fc00000
7e7800003e100000
30fe00007cfc0000
003f0000007e0000
c07f0000807f0000
800f0000807f0000
c007000080070000
f0030000e0030000
e3fc0000f1fb0000
07fc000003fc0000
00630000046e0000
8000000080010000
ff3f0000e0010000
0a5c005ec60bab0d
b1625b435a6aabd6
082000000ef80000
2020000000200000
c0070000800f0000
ffc30000e3870000
280000008c010000
f1c3000030000000
07c80000f7ff0000
390000000c000000
ffe00000ffc10000
0f0000002fc00000
7c1000001e000000
f8fe0000fc7c0000
003f0000107e0000
c07f0000803f0000
807f0000c07f0000
80070000800f0000
e0030000c0030000
c3fd0000e1fb0000
07fc000007fc0000
1e3f00000f7e0000
fa0f0000bc1f0000
ffbf0000ff1f0000
6361878d020f9abe
998896bc8bf98261
0018000000300000
e03f0000201c0000
c0cf0000800f0000
80410000e1e70000
0000000000000000
fbff0000f0040000
00480000e3ff0000
0100000000000000
efe00000f7c10000
0600000007e00000
fc0000000c000000
fdff0000fc390000
107f0000fbff0000
807f0000803f0000
807f0000807f0000
800f0000803f0000
e13f0000c00f0000
c7ff0000ffff0000
07f8000007fc0000
3f1e00000f180000
ff8f0000ff9f0000
ff830000ff870000
1055f4e70de61580
fe89efa3e51199e8
001c000000100000
e03f0000e03f0000
c06f0000801f0000
00310000c0f70000
c00e000000000000
f8ff0000e00f0000
0020000080fb0000
c3c6000000000000
8ff00000eff30000
0000000003e00000
fc00000000000000
ffbf0000fe030000
7eff0000ffff0000
983f00001c3f0000
c07f0000f07f0000
831f0000813f0000
ffff0000871f0000
9fff0000ffff0000
01c0000007f80000
0780000001800000
ff830000ff800000
7f8100007f810000
d02159206eccaec3
01c0f2d21fcf76bc
f01f0000701c0000
f03f0000f03f0000
847f0000827f0000
803f0000807f0000
c00f0000000e0000
f9ff0000f8770000
003c000080790000
c7ff0000018e0000
07f80000c7f30000
0000000001f80000
cc02000000000000
ff830000fc030000
7e3c0000ffff0000
783f00003c1e0000
f1ff0000f87f0000
87df000083ff0000
8ff70000878f0000
3ff80000bffb0000
01e0000007f80000
0380000001c00000
4c00000006000000
7f80000078000000
396c5f6d71da1491
3b3ce3d77f5ab888
f81f0000f81f0000
f83f0000f83f0000
001f0000023f0000
f83f0000f83f0000
f80f0000f81f0000
f9ff0000f8370000
03fe0000f3ff0000
83f7000083ff0000
03f8000003f10000
03ec000003fc0000
8003000002060000
f8010000f8030000
78000000f8010000
f81f000078000000
fbff0000f9ff0000
03ef000083ff0000
03c0000003c00000
03f8000001f00000
03fc000003f80000
03e2000003ee0000
0000000002000000
f8000000f8000000
be75822d72bb79ea
f351a4f2968de16f
0bae40d3c7ed47fa
0b9391d3fd8bc47a
ff8300003f000000
fff90000fffb0000
1ef800003ff80000
0078000018780000
0002000000000000
f9f30000e0030000
07f80000fffb0000
06f8000007f80000
0802000000000000
f8030000f8030000
f7fb0000fbf30000
0278000007f80000
0802000000000000
ff030000ff030000
fff30000ff830000
1ff80000fffb0000
1ff800001ff80000
1ef800001ff80000
0000000000780000
e003000000020000
c0f3000000000000
00780000c0fb0000
bdd03eada91e3dcf
09d8938bc98d9160
7f8000003f800000
7ff00000ffc10000
383000003ef80000
703e000030380000
c0070000c00f0000
ffff0000fc070000
17f80000ffff0000
0048000007f80000
0002000000000000
ff070000fc070000
ffff0000ffff0000
037c00001ffc0000
0306000000040000
ff830000ff830000
fff10000ff830000
3ff800007ff80000
1ff800003ff80000
387800001cf00000
000c000000380000
e03f0000e0070000
807f0000807f0000
003c000080ff0000
e03eec83d2664482
2fe02de085d0354c
248000003fc00000
7c0000003e000000
7000000078000000
f7bf0000793c0000
df0f0000ff9f0000
fff70000ff070000
1ff80000fffb0000
0038000001f80000
c006000000040000
ff870000ff070000
fff90000fff70000
101800001cf80000
4387000001840000
ffc10000ef830000
3fc000007fc00000
3fc000003fc00000
3e0000003fe00000
783800003c300000
c01f0000701c0000
ff3f0000e03f0000
9c3f00009e3f0000
b13f0000987f0000
01c2e1f951770201
da53fa26f128f19e
0000000000400000
4000000000000000
e5000000e0000000
ffff0000ff9f0000
3f870000ffcf0000
ffe100003f830000
3ff80000fff10000
007c000000f80000
83070000010e0000
fe830000c7830000
7c700000fee10000
3058000038780000
80c6000000cc0000
03c0000001c10000
07c0000003c00000
2080000003c00000
2000000020000000
f01e000070100000
ff9f0000f31f0000
ffbf0000ffbf0000
3c180000bebf0000
f1bf0000f8bf0000
8f5206dca0ac5dff
36dd661134aa01d3
0000000080200000
c0010000c0020000
c7870000c30f0000
ffc30000ffcf0000
160000001fc00000
7c0000003e000000
787800007cf00000
01fe000000fc0000
83c7000001ee0000
0c01000086030000
780000007c000000
f07e000078380000
80e70000c0ff0000
00e0000000e00000
0040000000400000
0000000000400000
4000000000000000
e39f0000e0000000
ffcf0000e78f0000
3f830000ffc70000
780000003c000000
f3cf000078100000
4847788254b2afef
5a710c6c97b126dc
c03f0000803f0000
c1ff0000c07f0000
87c3000083cf0000
0ce000000ee30000
0000000000c00000
e000000000000000
f8780000f8300000
03fe0000417c0000
03ef000003ff0000
0000000000000000
f801000078000000
ffff0000ff3f0000
9cff0000dfff0000
00ff000010ff0000
00780000007c0000
803c000000780000
c0070000800e0000
e3cf0000c08f0000
07c00000c3c70000
3f8000000f800000
f800000020000000
f3ff0000f0ef0000
9f8854e75d6efdf8
96dbac574a93e675
f83f00009c3f0000
c1ff0000f8ff0000
00e1000081ef0000
0060000000600000
0000000020680000
c001000000000000
ff3f0000ef130000
ffff0000ffff0000
03fe00009fff0000
0000000000000000
ff070000f8020000
ffff0000ff9f0000
3e7f0000bfff0000
38ff00003c7f0000
003f0000007f0000
c07f0000803f0000
801f0000c07f0000
c1ef000080ff0000
0040000003e10000
0000000000000000
e007000000000000
e1ff0000f07f0000
4cc14174f4a69f43
13a1d1cbc9b59ea1
fe3f0000be1f0000
f9ff0000fc7f0000
0070000001ff0000
0038000000000000
c1bf0000c17e0000
c7070000838f0000
ff9f0000ff970000
ffff0000ffff0000
0ffc00003ffc0000
00060000000c0000
ff870000f8070000
ffc10000ffc30000
3c1800003e000000
f9ff00007c3c0000
007f0000f1ff0000
803f0000003f0000
e0ff0000f03f0000
81ff0000c1ff0000
0060000001f90000
0020000000000000
f80f000080070000
e1ff0000f0ff0000
f74a8c920e4be815
6de7d5c1db5e14db
ff1700003f000000
ffff0000ff3f0000
01fe00007fff0000
803f0000003e0000
c7ff0000cfff0000
0787000007df0000
ff8100000f830000
7ff000007fc00000
1ff800003ff80000
00060000000c0000
fcc30000e0070000
20c00000fcc10000
2000000000000000
f9ff0000f0100000
07ff0000f3ff0000
9c1f0000041f0000
ffff0000fd7f0000
03ff000083ff0000
003c000003ff0000
803f0000003e0000
f81f0000800f0000
e1ff0000f8ff0000
4b084e594f646e85
42a6f35b8db84828
ff0000003f800000
fffd0000ff110000
3ffe0000fffe0000
1fff00001fbe0000
bfff00009fff0000
0080000013e60000
7980000000000000
67d0000071c00000
3cf8000024700000
00060000000c0000
c0430000c0070000
00000000e0610000
4000000000000000
ffff0000e1030000
0ffe0000ffff0000
3f1f00001f0c0000
ffff0000ffff0000
1fff0000bfff0000
03fe00000ffe0000
803f0000003e0000
fc1f00009c070000
ffff0000ffff0000
af08778725f72bdf
784cc84c4edfeacb
7e00000003800000
ff9000007e000000
7ffc0000fff80000
0fd600003fde0000
3ff900003ffb0000
0040000033f80000
0000000000000000
4200000041c00000
4838000000300000
400e0000f07c0000
c023000080070000
c03f0000c03b0000
c00f0000c00f0000
ffff0000fb870000
0fc80000ffff0000
3e0200000e000000
fff90000ffd30000
3ffc00003ff80000
03fc000007fc0000
001f0000001e0000
fc170000bc070000
ffff0000ffff0000
8184647485cad301
43569edf56e53719
0200000083c00000
f800000000000000
7be00000f9c00000
0000000003c00000
7bf8000000000000
022c000073f80000
f9ef000000240000
82280000f3f70000
881a000000100000
f83f0000f83f0000
f83f0000f83f0000
f83f0000f83f0000
f80f0000f81f0000
83f30000fbc70000
0200000003e00000
0800000000000000
f9c00000f8000000
03f0000073f00000
03fc000003f80000
083e000000040000
f803000000000000
fbf90000f9f30000
0000000000780000
e003000000020000
c0f3000000000000
00780000c0fb0000
0002000000000000
fbfb0000f0030000
00780000e7f90000
0102000000000000
e7f90000f7fb0000
0608000007f80000
fc0300000c000000
fdfb0000fc030000
10780000fa790000
0070000000080000
00780000007a0000
0000000000080000
e1830000c0030000
c7f90000fffb0000
07f8000007f80000
3f0200000f000000
ff830000ff830000
ff830000ff830000
9f7b437a5c00f092
150e5162718054d4
000c000000380000
e03f0000e0070000
807f0000807f0000
003c000080ff0000
c007000000040000
f8ff0000e0470000
0038000080f90000
c3c70000000c0000
87f90000efff0000
0000000003f80000
ec03000000000000
fffb0000fe030000
3e7e0000ffff0000
983f00009c3f0000
c07f0000f07f0000
830f0000813f0000
fff70000870f0000
1ff80000ffff0000
01c0000007f80000
0780000001800000
ff810000ff810000
7f8000007f800000
8756f7b104e3ffa4
efcf76b3b5c2dd6d
c01f0000701c0000
ff3f0000e03f0000
9c3f00009e3f0000
b13f0000987f0000
cc0f0000000e0000
ffff0000fc770000
033c000091790000
cfff0000078e0000
18f80000dffb0000
0000000000f80000
c002000000000000
ff030000fe030000
7e3c0000ffff0000
783f00003c1f0000
f1ff0000f87f0000
87df000083ff0000
9ff70000878f0000
3ff80000fffb0000
00e0000001f80000
0080000000c00000
4000000000000000
7080000068000000
a2ffe7d3ecb0bc26
1ee89d29ff7a00ce
ff9f0000f31f0000
ffbf0000ffbf0000
3c180000bebf0000
f1bf0000f8bf0000
ee0f0000f79f0000
ffff0000fe370000
3fff0000ffff0000
9ef700008fff0000
107800001c790000
006c0000007c0000
8003000000060000
ff010000c6030000
fe000000ff810000
fc1f00007c000000
ffff0000fdff0000
07ef000083ff0000
0ec0000007c00000
38f800000cf00000
00fc000000f80000
0062000000ee0000
0000000000000000
e0000000c0000000
7cf13149fb855fe9
484dfc2d43055bf0
ffcf0000e78f0000
3f830000ffc70000
780000003c000000
f3cf000078100000
0602000043070000
ffdb00005f030000
3ffe0000fffd0000
0c0000000fe00000
703c000008300000
c3ff0000f17e0000
8387000083ef0000
df01000087030000
fe000000ff010000
ff0700007e000000
ffff0000ffff0000
07e800001fff0000
0000000002e00000
7078000000300000
01fe000060fc0000
007f000000fe0000
80070000003f0000
c03f0000c03f0000
29a130ffe9cb1da9
27693566c39cbb86
07c00000c3c70000
3f8000000f800000
f800000020000000
f3ff0000f0ef0000
0700000083e10000
ffc100000e000000
38e00000fff00000
0000000000200000
f33f000060180000
ffff0000ffff0000
0fef00008fff0000
1c0100001c830000
fc000000fc010000
ff030000fc000000
fffb0000fff30000
17f800003ffc0000
0000000002600000
f87f000000100000
83ff0000f1ff0000
067f000003ff0000
803f0000003f0000
d03f0000f03f0000
6ca7fc0aeaa22311
12af4e052175fd59
0040000003e10000
0000000000000000
e007000000000000
e1ff0000f07f0000
0780000003ed0000
fe4100000e000000
38700000fc600000
0000000000100000
e79f0000c00e0000
ffff0000ffff0000
1eec00000ffc0000
3000000000000000
e000000060000000
ff010000e0000000
fff00000ff810000
37f800007ff80000
000c000000fc0000
f8ff0000a01f0000
83ff0000f1ff0000
06be000003ff0000
fb1f00000d1f0000
ffbf0000ff3f0000
26b844e27d672255
3fca4e5f9f2c2628
0060000001f90000
0020000000000000
f80f000080070000
e1ff0000f0ff0000
07c0000083fd0000
0e00000006000000
f83c0000fc300000
808f0000f03e0000
c7c70000c3cf0000
00f0000083f10000
0000000000400000
6002000000000000
c0030000c0030000
e3830000c0030000
fe000000ef010000
79f800007ff80000
000c0000005c0000
f87f000000070000
03ff0000fbff0000
0018000003fc0000
7f870000010c0000
ff9f0000ff870000
f0d48d9726525dd7
e22c783d6572efec
003c000003ff0000
803f0000003e0000
f81f0000800f0000
e1ff0000f8ff0000
03e0000003ff0000
0400000000000000
fd7f0000fc110000
b7ff0000ffff0000
03e3000083ef0000
0060000002f10000
0000000000300000
e03f0000c03c0000
c10f0000c01f0000
87830000c3c70000
5e0000008f010000
fcf80000fef00000
000e000030fc0000
ff7f000080070000
9fff0000ffff0000
0780000007fc0000
ffc300000fc00000
1f8000001fc00000
00c200bf5a6d1acc
e182b228b44e2dde
03fe00000ffe0000
803f0000003e0000
fc1f00009c070000
ffff0000ffff0000
03f8000003ff0000
0000000000000000
ff1f0000ee010000
ffff0000ffff0000
17f900001fff0000
047c00000ff80000
801f0000003e0000
fc3f0000fe3f0000
f1ff0000fcff0000
87e7000083ff0000
2e00000007810000
fc7d0000fe100000
130e0000797e0000
ffb7000003070000
7ffd0000ffff0000
0fcc00001ffc0000
3fe000001fc00000
3f8000003fc00000
585fc3ce0938c8b6
a7107670b21ea58d
03fc000007fc0000
001f0000001e0000
fc170000bc070000
ffff0000ffff0000
03fc000007ff0000
00020000000c0000
ff830000ce030000
7ff80000fffb0000
33f800003ffc0000
001c000003fc0000
fc1f00000c1e0000
fc1f0000fe1f0000
f1ff0000fc7f0000
03c0000003ff0000
0c00000006000000
fc3900007c000000
ffcf0000ffff0000
bfc3000087870000
3ff80000fff10000
07c0000007f80000
0fc000000fc00000
380000003fc00000
9d5b31eaf8e073b4
b0fefe5c84f7c859
03fc000003f80000
083e000000040000
f803000000000000
fbf90000f9f30000
03fc000003fc0000
0006000003fc0000
f801000088030000
78000000f8010000
73f000007bf80000
0018000003f80000
f8070000080e0000
f0010000f8030000
f9ff0000f83b0000
03f80000fbff0000
0000000002000000
f8010000f8000000
fbcf0000f9ff0000
03c0000003c40000
03f0000003e00000
03c0000003e00000
0200000003c00000
7800000000000000
b94a2e4d7295e494
0cc282c723b366f9
374b6f3d223a2d07
499b8491206458aa
fc0315fa3c00f2e8
f873e873fc030b77
03f8eea8fbfb1773
0178f9ea03f8145a
0002fa100000126f
fff3ea64ff83044f
3ff8eff9fffb02d3
3800ffca3c08f9ff
f0f3fd00f803ffac
03f8fff4f1fb0c9d
0000ed8802f8e817
f87316f900020da5
01f80ac8f1fb05a9
0000f32903f8ef8b
fc03f31706020321
ff03ff10ff0306ff
ff01f525ff0b1451
ff83121a3f02ebf9
fff9f613fffb10bf
0f80ee840ff80b2d
3c0013bf3e0801a4
f001f35ef80bfcac
02186c5e976f1fdc
66a754126af41fde
fc070adf2000177d
fc37f48ffc07e973
f3fd08f0fffff508
03fc08ff07fc06e8
0f06eaeb070cf025
ff81fe05ff830625
7f0017517f80fe60
7c0efee47e08fe0f
ffff027cfe0ff87b
17f8fcc3ffff07d1
0000fa120048e859
f033f4450000e8e0
41fce854f0ff120e
0004ef0a01fce99e
8001018c0002ee3e
ff010177ee0307b8
ff85ef80ff8308d8
ff831745ff87e7f9
3ff81461fffb0307
0f80eaf10ff8f04a
7800000c3c00e899
f047f368f80fee7e
15855b581be26cb5
6199f3ab9b98c8c5
fe03f18000000002
ff57170afe030c14
3ffde8dcfffff2ac
03fc074507fcfd1d
0e86f29d078e0fe5
fc01ff41fe03ff0a
7900ec4778000a75
ff0404027300f3c4
ffff05fbff0ffa94
3fff15ffffff0018
000cf30f18fc0f78
f83f02f280070754
e3ff0cbdfbff01c9
006cf92403fef646
8001e79d000203a4
e701eb0dc0010e96
ff80fe92ff00edb0
7fc00b627f80ffc8
3ff0fc597ff0f493
0000170907e0fa8a
f800fcef0000ee25
f0bf05fcf80ff7c4
940f080ae67770c2
e4a95cbbe21d49c9
ff03fbde8107f20b
ff03ffd0ff03fb87
fffdff0bfffb166e
07fc15da1ff8fb13
0c000eae06c00752
700005113800028e
e0001628f000e9a3
438016aee180f77b
ffc1eb20ef83f040
3ef8ea70fff9f870
300ef3cf3c7ceba1
f81ffcbb000fefb6
fffff414ffff0bdb
07fe0df707fff423
80470388046e0042
8001ff058003eb25
ff0010aac7010c2f
7fc01573ff800742
3bf0ee657ff00ea0
002015a60060ed47
fc070dea8000e8cb
ffff1523ff1fe8dc
e5a1c4e35124cc59
08ef14139fa617d5
ff830beca187ef74
ff01f2cbff0113b4
fff8fedffff1f71a
0ff8fc9f3ff81579
000016f304001647
f001053d7000eac6
e06f0e1ae00703cc
81c00a07c1c70713
0680fd1403c0f01c
7c10f1dd0e00f8c5
700e15a8783cf7de
ef97f169f0071092
fffdef85fffffda6
07fcff3d07fceeda
1cfffe5a0e3e0852
91c31149f9ef1765
878016588381f26e
ff00184bff8001e2
7ff8f0bb7ff00c73
003cf9561878feab
ff07ecbda007124f
fffff09fff8ff85d
e806223b5d22e26e
68d4a83b3c8f5c48
01c0030a00c7ece4
07000029020000e1
fff0ef5eff800a0f
1ef008317ff8f795
1000f1460800fa13
f01ffce1f00ff469
dfff0a8df33ff462
9fe7feaeffff1193
0000f4ca03e0f3e1
6800f5040000160a
f00ff3bbf80810cc
c7830856c007ff1e
7ff9f0b2fff3f2ef
07f8f97b07f808fb
3c3ef0f50e18e992
71eff987fcffff9f
0381fc2d03c3e9f5
7f00f57f0780f053
fff80eec7f30edae
383e0c2c7c7c0af2
ff0310ab0007e979
fe51ef6dff8305c4
f04e22b0746024f4
c9754e3072272c6c
81e3035680e7e959
01800c120000e7a2
fff00133cbc0e981
0e38189b2ff0f454
7c0e15611c081505
ffdfefa5fd1ff71e
9ffff553ffdf1836
3ffff29cbffffa2c
0000ea533ffefb04
e001f0b00000ebc4
ffef0cc1fc0f104c
9fc305c0ffc7eb6a
1ff8e8e59ff1f889
01800bae03f8ea08
4400f6850000eadd
fdff0a06fcff0d55
00c0f73511eef3c7
0000f97900000d65
fc10e76a4400e9c0
703e158d783cfc68
e0030d118007fbb9
e0001032e001f1c9
94d540b5263e68ba
868be14474fcb184
81fffb2c80ff1894
00c0138900ef072e
03e0f68183c1156e
0600018703f010c3
fc0f0d1e2e0c04d7
ffcf136cff8f0803
0f81f3e3ffc70726
7ff8f61d1f901201
181ce84a7ffc0c02
f807f1ab100607dc
ffff0b31ff1f0a0c
1fe3fd67ffcf18b9
3cf8f2141ef1f0ea
00e0f6e311f8eb21
00000cf900001302
fcff0971ec1bf3da
00ec074070ff10ae
0000f1f600e0fb2b
c000019280000f93
e03e0beee0000f0c
c043fe398047fdbf
8000ff128001f5fc
0882b8cee346c834
7dec1ce335331f37
80fff711807f0244
00e6e87700ff158d
01f0edb300f3121e
0000f62d00c0fcd1
f8030f790000f366
ffe30a87ffc3eb88
0380079a37e00c11
6f30096b0700f2a7
7c1c11397e7805ad
f007fbd938061179
ffe3fb1ffc83f692
02400802ffe116e8
2078f7f20030f24b
00fc02e470fce861
00000bb1000e106f
ec7be7c5c0030bff
007eeb5cfdffe8ca
002f06d1007eed8c
c003ec950003f80f
e03f1488e03ff1da
807fe779807f0612
800f0a09803ff2f9
bfa2d06adf5f773c
fe5bcd2746f12947
c1fffd0f807fecaf
007e024381ff0c2f
00fd026100ff0890
000015e200fc16aa
c0010eae0000f299
eae10eb7e003ed48
01c00b3340e0ebac
020010cb0000f23d
7c0c174dec0000b9
f807fce6f80612a3
f8e1fd95f8030fb8
0000036e60e009dd
c038f0dd0000ead7
efffefbcffff0555
0007ff0201fef88d
c033fbea800300a5
e0ff128ff0ffeed9
803f0f4f007f0cf9
e01fe81f801fe9eb
ef3f1116f33f115e
fc7f0aa49e7f0e31
839fff3c91fff76c
955de3c87cf50643
02e484d95f1d475e
f9ff15b4803fec3c
03ff102cf3ffea16
807feb5b047f1475
002efada007ff9e4
c007fc220007e80a
ca7918cdc023089d
03fc0952c1f8f8c6
0200f95301c01843
fc00ed418400ff76
fc07f830fc0f0982
f873fff7f803f1c4
003cea14c078f0b6
cb9f17d2000c101b
ffff0b7affff16d2
026f114907fff5ff
8013f63c0007f487
c07f152ef07b03ab
001ff0cd003e0271
fb9f068dc01fea8b
ffbfe856ffbf12e4
ffff0022be3f0b23
b7fffcd1ffff190f
88bd1376054e95a1
54bfe41e0f88851d
f9fffeea801f0a0f
03feed3ffbffe8fa
083f09c1003e053e
fbfffff4f9ff0f05
8bff0e5081fff459
8a3f113681f7eb8a
fbff131681fd0aa1
0206ee2b03ffed5d
f803042f0001f5e7
f807015bf807e7e5
fbff11a5f81713bc
821ffbf9f3fffc0e
fbc7f128000ff3a4
03f904a0f3f3ff21
023e0a3603fcf1b8
f83f00f1000eecfe
fbfff9c1f9ffff8b
881ff5e4803f07b7
fbdfef9ef80feaae
00010aaef3c7ed9d
7818f3110000129d
73fe01c9fbffe9fb
fff90ecafffbf19f
0f80f3890ff80c3d
3c0006f43e0817d7
f001e859f80bf35b
e1fbef01f0f3fb3e
07f8fae803f8f4ad
0608ef9f07f8e993
1802f44f0000fe17
fdf30cf1fc03ea12
07f807bffffb001c
1c7205590600ff29
10f8eabff8fbfb6f
0000ed270008fc40
e603ee9ec30308f2
fc03f4baee03e834
fc7bef1ffc0308c8
0008e744f079fcc9
000a06340000f750
c08b09ccc0711204
c3f3110101801598
0ff80ae0cffb0e71
0000eb6800f8125a
3c76228b5f26c98f
1ca5bb3e8f206d41
3ff81246fffbfa94
0f800bd70ff80712
780009ea3c000d6c
f047f868f80f0b55
83f1e75ae37f011e
0ffc173407f81317
1ffeeea01ffee94d
be07fdfb3f0eeb11
fffff9b0fe070a2e
17fce890fffff45c
3e36012f0e00fe78
f9ffebeffc7ff710
01c6f89501fe151f
8601126b8383093c
f801f09b4c00f307
ff3f0b54fc030d0c
be3fe72dff7febcc
d83ff4049c3fe890
81ff0c8fd07fea05
03f2066b83fff710
0c780ee607f8fd9c
003c06f5007cebe1
73e645a5cf32dc2a
c17c6bf4f1049f0a
3ff0fd267ff018eb
000000e807e0fbd2
f8000baf000006b4
f0bf083ff80fed41
c7ff033ef3fff8b9
0ff8038f87fff9c1
3f8809ad0fd80f1a
7c0706433e041830
fff3041afd03fba9
0fc8ef40fffbf6f6
1c00f7960e00ed22
fffff122fe3ffab1
03ff0dbdfbfff8c8
00010f2603ff0907
f800fe150000132d
fb9bfabef103e915
ffbff97cffbff21a
fe3feb4dff3f0702
ffff17befd7ff1bc
07f300a193ff0c3c
0c380d5b07701608
f83efccb3c3cefe4
9536681b649b13b2
4af38f7212811abc
3bf018ed7ff0f793
0020ed6100600140
fc07f6fd80000ab2
ffff0552ff1f0225
07fd1193ffff0a7d
07c00ca707e0f868
080016a4040006a8
700010cb78001212
f3e10272f000f4b6
07e0ff4fe7f9127d
0c00f57e040013ac
fffffeb7fc11118d
1bfe17bbffffecbf
0000110503feecac
f807f5290000f466
f3c3131ef183e920
0f80eee1c781f826
7e1f0efc3e00fc0e
ffff0dcfffff0a15
07fcf5cfbfff0428
0e1816ef0710fee8
ffbf05ddff3e120b
6d7e22d47488e2de
2b9960baa751c063
7ff814ad7ff01580
003c170c187807d9
ff07055ca007ec5d
ffff16f8ff8ffdae
3ff904ccffff1008
00e0140401f00112
000015bd00001687
e0000afde00008fb
e1f30bfbe0031001
00e0fb90c1f0f5bb
0000150b00000ed5
fff1efc2e301e89e
3ffc13a4fff902a2
000ceeb21ffcff4b
f80f0ba10006f16c
f3e3fc36f8e70386
0280feff01c00711
7c0004650400f874
fffb1600ff800d07
07f8eed87ffcf443
0f00ed0b0780eb4d
ff9ff4cdff82e7b1
4386de98e5c4330a
e0d6ebc15983af93
fff803e97f30022b
383ef9707c7c0278
ff0315ed0007f7a3
fe511697ff83fe88
38f8e78e7cf8ea58
0078f11000f8ee6e
0006f6d1000006e9
f00fff0bc00ff0f8
c0fffd4cf0fff311
0078091a80f9e883
0002fe0c00000727
ef810ccec30302fe
7ffc10a9fff10a8b
100c122e3cfc042a
fc0ffa0b000605b0
f9ff01a9fcffe7b3
0000f4b500e0f3ac
400008450000f52f
fff1ef3be18101a6
07f8f22167f8ef30
0000044b0080fafa
ff81f607608002ae
60843ec3a2cf735e
79c35e8dd51b1988
fc1017b144001454
703ef03c783c1258
e003fb24800714cd
e0000c36e0010d22
7078ebbd6030e736
007ee9c161fcf101
801f0e25003e1253
fc3ff89bf81fe987
ffff0f4dfffff427
007e04b100fff065
81cfec8f007ee9e2
8781efef83c70ed0
7e70ff548f00f05d
380cef537c78e971
e607ef48100614b4
feff0b3cfe7f14d9
006cf2ad38fdfd99
800303b6000015ce
eff1e773c3c306b1
04f8fc7f0ff80779
000006990040ef13
c000eab00000ebfe
09cdd2b5a1ecefb7
5b345f76a5922222
c000fd868000ec3c
e03efea4e0000ea6
c04306a580470851
8000f3948001f5bc
e3fffa50c0100075
87ffe80cffffe752
800ff61a001ffccc
ff9ffe7ef80ff451
ffff0becffff0143
1e7f07e33fff10d3
81ff060510ff0346
07c116b683e70f77
0e00f0bc06000ff6
fd8e0450fc38f9be
df03fbc5fb87fcff
ff7f0f95ff1302e5
3f7e0cd0ff7f0a7a
9f8ffa1e1f3f07d9
dffb1146dff71628
0078fd750ef81361
006e0391003cee4c
8023e9cac0670b72
ba92d76b1fcfd69c
d5df1f1d9846ef3c
c003109e00031215
e03ff127e03ff69d
807f0cc8807ff466
800f122c803fe90c
efff12bac11fea5f
1efffe78fffff960
100714d0080e1699
f78316d2f3870135
7ff91653ffd3130a
3c3e0df73e3c1284
fbff179079fff38f
03e000e703ffe911
0000008a00001533
ffdff4fafc000a27
3783eb6affc70db9
ff91e7f80f01fb81
fffff58cffbd01cb
bfff11a2ffffe84f
3ff1eb35bff7ec6d
003802df003817b2
f1fff7ec483e0e56
803ff42ec3fff164
58969f18fd4bf688
b3e2ba7f79f68c9a
e01ff081801fe723
ef3f0d34f33ff63d
fc7f0a649e7fe7ab
839f0dbe91fffacc
cff70e4387cfee26
1e3802068ff9f185
7806f2ff1c0ce7bf
d7c318b4fbc7ec9e
0f8015210fc008a2
7c18ef5e3c0010e7
ffff14ddfffcf90e
00f817ba03fffb67
0000023f000018e1
fdc30394e00107eb
23c005d5ffe50be1
0f80f06607800f96
7fc002c9ff80f277
3ec0ec147fc0f0ab
39f00b973cf0feb0
001cf4da22381807
f9ffe9cbfcbff40c
003ff287b3ff138e
354bc655dbfd1739
f01421e960490563
fb9f071dc01f0694
ffbfea01ffbf155a
fffff11fbe3f0f4b
b7fffff4ffffee21
07e3fadb07e715d8
0c00f4f40fb0063f
fdeff2133c0c0d3e
b7e1f465ffeff1d1
0400e9ff07c0064b
7c00ecd70c00036d
fffff687fff7f3b0
01fce9a807fc1235
0002f0d1000c118d
f84305c3c003f8b8
03c0fdd1fff90df8
0f80f0390380f8bc
7e0018d84f80f824
3800f6cc3c000630
71f8fbb478000cac
0004faad421c0b49
f1ff1727c81f04cf
003c0cc203ff0b0c
df9b01a75a0b2ea7
4df8ad924414af10
fbdf05e4f80fffa7
00010ccaf3c70595
781813780000154d
73feff74fbfff7da
03e0f1b403e007ab
000014a0020003f1
f9c7144b7800f51e
03f115f7fbfffe0c
000000c603e00b8e
f802174808000289
f3f9164afbf3eca9
03fce90b03f8fcd3
000ff38203fe03bf
f9f3f91d8807f237
83f808b8fbfb0a44
03c0163d03e0f808
0a00f8c900000aee
78000b6170000cca
fbff09e1f82013c1
00041397f3ee01d6
fbfffb658803eb1b
003cf597f3f80c38
51a9e85ae498595a
21ab2d0658077a9b
