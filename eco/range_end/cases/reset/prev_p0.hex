032c8c2994140baf
f81e8692f88321ce
00080f110078e989
c003fda6000016a7
c1f9f074e0fb0784
0000127900f8013b
c073fa0f00020e7a
00000d4ce00b0f97
e1f314bec0030b51
0000ec0dc7fbff6c
f9f3fbcd0000e96a
03f8000af3fbf131
0000e9f50208fa22
fc03007bfc031298
f801ea06ff7b0076
ff03141711021804
ff030ac4ff03faf1
fffbf716fff30bed
07f807261ff8f510
00000cdd0000f15c
ff03ec0cf803fec1
ff810825fffbfac3
07f8f41c1ff803ee
0e000c4a0f88067e
c4ee62c5832b578f
66a55dc08a6190b3
873fed5883fff499
dc3f0b92840ffeaf
f7ff035dffff1096
003cf7dc03feed8d
c03f118800061889
e00f091be03f103e
ffffee0fe18f0ad4
0e0cee36e7ff16d4
ffff078f0400f3f3
03fcf468ffffec90
0000f77a00080ebd
ff031071ef030c90
ff0d0497ff3b0042
ff83056d7f8600ee
ff83ea2dff831087
ffff01c9fff7f9f9
1ff8f5073ffcfe2c
1800064c1c00095f
ff8318e8f903f835
ff810526fffbf97b
3ffc012abfff05a3
1e00f4051fccf537
99fba6d76a668a64
53a45054c947edd8
1ffffb15bfffeb17
bf1f16f21f1f0df9
fffffeadfffff647
047ef7831fff03ca
801ff9a4001e075e
c31f174ac01fff64
cfff0dcec7df0fe4
0f0c0a511ffb07d3
ffff183f3e0603fa
00fc07aeffff1713
000409af000c07f4
e60301c7c1831262
ff8df977ff0116fd
ffc31845ffc60c69
3f8015f03f80eef7
7ff00c287f80edce
3ff8f8ed7ff8eddb
3c06ea8c3e0011a7
ffc3fd01ffc7eaff
0f8006edbfc1ff4d
3ff0ffe23ff8f7cf
0000168a06c00ba4
c3af68ed41649317
285c35d67175983d
3f88f4de3ffff5a6
7f82f92f3f00095d
fff9f2d3fff3e9a7
3e3c02293ffc08a0
f83f11053c3e09ff
e3ef1630f1ff15a3
8ffb0a9a87f70117
0f8808b907d0ea29
ff730c5d3f000261
187cf940fe79fe9a
0046f432107c00d3
8001039b8003f4da
e08003654000174d
67c00ef473c0f54d
0780f50007c0f55a
7c0004072e800296
7000162b7800f3b4
7c060c046000fd8c
fbe31695fdc715a3
0000f7f803c0ed70
20e016b820e009d0
0000ffd40000f970
495252c1223edc77
93d88fe6f9931b62
3e0015183fc00094
780005543c00fa48
63d0ec18fbc0ecf1
0618edd7079811d8
fc1fff547c1e0259
d3efff07f9ff16b5
0ff0f42e07e1ede4
1fc002960fc00da0
3f300b4a3f80ff96
fc7cfe7dfe390e6b
90ff16dbf9fe0857
800310cf80effbd1
c04103c28000fa57
01e0044ac1e0018b
00400f8700c0f7d0
00000fbd000001c4
e00003d96000fbc4
e0000453c000e7f7
e1f1ef0ce0e10017
0020f13400e0e86c
4078f0070070feeb
000405950028eb8f
f23e63b418d216fb
be33dcac103c9259
2000f4e02000eb8a
f000085d60000cbd
c1e00554e1c0162a
0600f84803c0ee8b
ff2ffe272c0015b5
ffffe8bfffffee8e
0ff818b607f00bad
3fc0eb2a0fc0f154
0c0008e007800b36
fe3c00917c000d44
ffff005effff0278
003ff25c16ff0c78
c07ff6e6002f1220
83f9f964c1fff75b
002010130078fcd0
8000f9710000efa1
c00fea34c03f0759
c003fcf6c007f5b5
c1ff0072c073ef96
003c0696007cf2f1
dc3fe97b803feaf2
d03f18e1d83ffe46
800997d8eba6a1fd
c7dd98bf1cac1b79
4000f0a40000f831
e037088bc000fb0f
c3fdf662e3ff15f1
0400ff2a07c8ff90
ff0304ac1c00f5fd
ffff0008ffffedc5
03c0f7ae03f012d8
06e008c107e00f3a
0000f92800000054
fb00ff7c4000f795
ffff16f5fffffab9
1f3ff79d3ffe09d2
ffff010d3f3fe8f0
9fffea1effff13da
0c3e1211067c14fd
f83ffbd2981fefe7
e07f0341f07f136b
813fe7b9803f0efd
cfffef27c3bf0e23
07be0ee8cfff1161
fe1ff8f9bf1f03c6
f83ffcf1fc3fef74
8abb65322e1a49fb
d9a40a02cc7a0453
c00ff8b5803f163c
e1bf14abc00fe86a
c7ff1074ffff14f9
0000187107faf66b
f803f02d000011c7
79f8f421fcf1128a
03e0f0b001f009d8
0078fdd002f0ec36
00000f3300000ede
f30302aec002045e
fff90b2dff81f210
3f9c02383f98efce
ffff0eef7f9ef18a
3fffe944fffff141
0e1ef2200fbc0d4a
fc1f0d55fc1ff4db
f17ff00ff83fea7d
87ff03a8c3fff9ed
8ffff0c287ff05ea
1f9cffed1fffeb9a
3c03f2173e07f57f
fc1fee9efc1f078c
a0d3fd28f2ee58d1
0a00868618216202
c01f097b803ffa3c
dfff1733df1f005c
1ffd0f74fffffc23
0000ff980028ecd9
e003ec6b40021197
c078fa1ee071ea67
03fceede01f810fb
0038f0dd0378e865
f70f0e4f033cf750
ffc7ea21ff87e72e
bfc0fc81dfc1f019
3c00effe3e40e8cb
77c018453900f608
0ff8f95c5ff0fc76
02000d120100f630
fc1f0f297c06f109
ffff0387fd3f0e20
8fff1757f7fff995
1ff0f8c00ff7182a
3f80ecff3fe01588
3c000d533e00f684
f80ff646f8001215
5fc5eea181ba6727
0e1e03690550bcf4
ff9f17fcbfbff55b
bff7f4a5ffcf11d0
1e78150ebffbeaca
180c09ba08180d63
f027fcd2f006f37d
c1fff673c0330a01
83fe03edc3ff0ae6
019cf6e600fc123c
e78ffe0f839ef469
ffc7ffceffef1551
3e00fd453fc1fea2
7c00fb843c00f407
f0e0fed5f9e00190
00f0ff1280f006fc
000000420080fa4b
fc0305e9c00018ac
ffffe88cff9ff458
0ff80bbfffff08c2
07c0134c0fc0eeaf
0f80f75e07c00a64
780008003c00f0ab
fc03fe25f80317f9
1ac3599c461ae390
8c0993282af9556c
3fc7fb8f3f8ffcb3
3fe1eda07fc3e880
0638f6713ff0ff2f
fc1e0e4e0c1cfc02
f83ff898f83ff55a
c3ff0f7cf03f0087
03fff0e583ff068c
01ccf23d03fc079e
07c0fe2603ceea7a
0fc0f14b0fc0eea3
3c000fde3e00f804
f8000fca7c00f618
f073f5e2f86f0e23
00780a8c00700ea6
0002030f006c17b8
fc03011400000480
fffb076bff83ec99
07e008d53ff0f1f1
03e0f79a07e0ef31
000009430040f199
f800f30c000009a9
fc07f15ff807e76a
3994012ee7a56acb
b5045b090c3e42c6
0000fa700200e92e
73e0126279c01886
0000f62103f0055e
f80ffe1a08000795
f83fed85f81febdd
fbfff860f9fffb64
03fc0d7583ff11fc
01eef06f03fcef49
03e0e73403e70899
0000131903c0ebb4
700005d00a000076
f803e90bf8000dbd
f3ff0269f9ffe900
8bff08e1803e0ecf
820ffb7ef3fff9a4
f803001880071263
fbf10c22f9c3eb02
03f0fc1603f0ef5d
03f80fe903f8e9bf
00200d1503e00ca1
f807e81c8000fdef
f803fe00f8071637
ff030cd0f803f343
ff810ac7fffbec24
07f8facc1ff81802
0e00fc710f880ec2
fc03f16efe03f68a
fffbee58fe0302b8
10081142fa79f11a
f1fb059d0070ea21
00780c6301f8eaf2
00700a440078062e
00080863007a03b9
c003127c0000ff99
ff83f4fbef030a99
fff9117afffbfffb
1cf8f6191ff8131c
02f8eec011f8f9bf
0000f6630008f82c
f003026fe003f46d
fbfb1430f00310ad
01f8eec5c1f90c46
07f8ef0303f8f388
1f80fd010ff80325
c58fe6dc80b72bf9
6eb132041db581d9
ff830a23f903f3b3
ff81e93dfffb14c0
3ffc1585bfffe8ab
1e00e8eb1fcce735
fc03f7f53e02f097
fefb0ec9fe03eedf
300c085cfc7df168
f3fff7f6b03f08d0
03fcf6fac7ff072b
007ee737007efd0d
80fff79180ff0d84
8107ef48800ff430
ffc30e37c38710e3
3ff805bbfff1f879
3dfcee233ff8150d
227e0e2d31fcfd4a
0006f4db000c0944
fb0fede4f007feb4
ffffed8bffbffbf6
1ffef45bffff0cbf
0ffe06bf1ffe0fbb
1f800f181ff80cd3
f94d041d419b5e6e
3396607fc0efaf9a
ffc3f121ffc7eae0
0f8015f4bfc101f9
3ff0fcc13ff81734
0000170c06c0eb87
fc01f43e3800f0a4
fe01f9d5fe0310a2
7f0cf190ff190ed2
ffff0b5cff9f0551
0ffe0a45dfff1537
007feb72007e0a80
807f06ce807ff0b5
018702cb007f15f8
87c112e483c3fd1d
3f00ff830fc0f2ba
7c18098b3c000fe1
543f12b07afcef2b
f00fe919001c06d8
ff8fec9af107f7db
fffff8f8ff97f46d
3ffe0a327ffd1585
1fe013fd1ffe1760
00800a1f1fc0f4b0
be2486e4bf468a3b
05fa76a5ca258deb
fbe3141dfdc7eb7b
000016d803c01426
20e0fa0720e014c8
00000d2a0000e81f
e00113644000f67d
ff0118c8fe03f61f
ff8fff1cff89f875
ffff07cdffff0670
1ffcfd443ff9eb33
387eeb711c3c00b8
80fff3b2f1ff1758
81ef0f5280ff174c
01c0090481e70460
000011a0028013f2
fcf80dbe6c00e753
a018ebe3fafe020c
f00f064d000cf32d
f7c3ec2efb87f2bc
3fc0090b8fc1ef45
3ff0003a3fe00e09
0ce016a93fe0f3c0
0000fd810060fce5
eb6fe8d3d2b0c19d
bf47edf53dc7d4ee
e1f10067e0e1e946
0020f9e100e0ea9a
4078f27700700a03
0004f43e0028fdc9
c0030fafc007fbfe
e7010ce4e103105a
ff810ee8ff8110b6
7fe019037fc00b64
3e18e9803ff0050a
7ffe16d03c1c0569
9fff17c9ffff0b18
017ff83d0f7ffefa
01e0fe5a03ff086a
0000f3210340faf0
fc02ffae0c0012b6
5009ef81f83f120a
e1cf039e0007f94b
82c3e7b3e3e714ee
01c00f0e00c0098f
03e0f62a01c00fbf
0c30f1b60620ea3c
703cf5ab387813e9
e0b92dbbf72d5d06
52ca6df0479a7cf8
c1ff0399c073ff63
003c0551007c0793
dc3f0d58803f0f7b
d03ffd50d83fec05
c007ebb8c00ff101
c381f60fc183ed38
ff80fc6ac781feaf
7fc0f6ef7fc0f0d2
3e00ea203f00f836
fffefa487c000e4f
3fff13f0ffff0ec0
3fff0d0a1fbef878
1ffef53effff1773
0004064803fe0c55
f833fd4f8003f6c4
e00d055ef83f177f
e0e713b8e00fed8c
00610880c2ffe8ab
01e012e500600c46
03f0ee2b01e0029e
0e18f8b10700f3a6
ff3ffe0fff3ef784
11274ea0b06c4d55
18ef12bf576a7001
cfff09d3c3bf12df
07be17f0cfffe8f8
fe1ffd09bf1fff89
f83f080bfc3ff6ca
f0fffbecf03f0e23
81c3eee2c1e71159
0700f9370200054e
7f80f60a6fc0fef4
7e00f6fb1800fade
ffc3098ffc00fbd1
3fd0fc77ffd1f6cf
1ffc14cc1f98f081
1ffced147ffef3f0
0004111610fee780
e003f6840002f48c
f00f0cbaf01f016f
d1fffb6efc3f05e9
00380723d37f0dcb
41ffe7fe007c03c9
03fc17c883ff068c
0e00ff63020015c6
ffbf14eaff9ff3cf
4b1a53a95b796bfd
a7c566fe6fdf749a
8fff14b187ffeec7
1f9cf86c1ffffa35
3c0312693e07fe59
fc1f0396fc1f00ec
f1ff1139f83ff880
01ef0e52c1ffee61
010016cc0000075f
ff80f5dfc340f0db
7f00ef3b2f00ebbd
ffc3f39ffe00043a
3fe0ee33ffc1f606
1fe0ee700f80efe4
3cf8031d7ff00f5d
000c180c30f80b74
e0170eec0006f76e
e33fed10e01f0688
ffff1118ffbf0464
1d3d0fb4ffff06b5
fffff0a2bfbff7bc
07fe03b1bffffb09
00000abc00000619
f081fc78e000eb40
74115ad96de15984
6ec02b7967a94a0d
1ff003000ff70821
3f80ec923fe00e8e
3c00f2ef3e00e780
f80f1818f800e799
ffffeba2fc3fe71a
03ff0d55f3ffe78e
0180fa7703fef071
c780fe3a0380f005
7f02eee64f80eb2b
ffc1f207fe010a07
3fe017ccffe11132
0e00022307c005fc
7c7800d31c00fa25
101e0b8f787cf2c7
c00f0396000ff888
c38700d6c10fe7b3
dfff11d8cf830917
3d9cf4637fdff517
fffff38a3f9e0bcb
07fc10ca7fff1702
0000f1fc0000f934
e001f08fc00111a0
b70822089cb9d97d
886d0ccb93fe6c6c
07c0fcb50fc014c7
0f80faee07c013e4
7800fe503c00170b
fc03f040f803f250
ffff0d8bff1f018e
1ffefc4affff1226
01ee0c840ffe0198
07c0102d0ff703a6
3f00ea9d0f8010a3
7f800c4c7e00ebca
7fe00064fff1f087
070015b107c0f2e6
ff3813f83f00ee59
ff3ff4effffe0e2a
ffffff0cbe3fecf8
97c7eb97ffef0e7f
0ec0ea778781027d
3880ef2a7c80065d
63f0f54871c2ee32
0678161307f8f7ba
000e07ab003cfddd
f03ff77df83f044d
0269892de28e79e8
fdbc399fa2577f61
03e0e91207e0fe0a
000013d000400c15
f8000c8f0000fd08
fc0716d8f807ff62
fffbf2edff83f244
3ffceca6fffd154f
07fc06ce0ffc139d
07c0f1130ffeef45
0c0010770e00f0de
ff80ed807e00f3bd
7ff810fefff1fcb7
00000a4203c0e98c
fe03fb740000ee9f
ff9f0f90ff9f039f
fddf0fac7e1f0c88
33e7eceffffffa0f
0000ea5b0240f406
70400f860000f1d1
03f0fa5171e0f577
06380f2407f8fa01
fc1e096e0c1ce83d
ffbff376fffffa93
3aabc5b50b065a9c
ca8ddf542b972547
03f8f86b03f8f9de
00200ac503e01349
f80717078000eb6d
f80311d7f80715cb
fbc100c4f803e9ec
03f0e94a73f00416
01f4100d03f8fd4c
03e017d103faefdb
0000f9e302000a58
f80013a0f800f1e0
73f8e97bfbf11539
03c00dd203e8f758
8800f0f400000c3b
f80012cff8000f8d
780010a9780009f0
73f8ecd2fbf1ec3c
0000f0ea03e0faf7
f9ff116b88000397
83fdec85fbfff4b7
0218167703f81241
f807190f000cee78
f81f0168f81f0f69
88b2ea181b44e83b
43fa44121fafa1d9
