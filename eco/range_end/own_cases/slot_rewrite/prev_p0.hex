db35483794adc5c1
538da58c22a5b44a
01f80e5c01f80c06
02000b7b01f8ec4f
fef3edd606020a80
00f81872fffb03bf
0078009200f8eb6d
0002f2d90000e712
c0030b73c00301b7
c0031823c003f0f4
f803fc72f0030ac2
c0f9061df07b0b2a
01f8101b01f80fde
00780efe03f817b6
0000eb760078e948
c1fb0e8b00f0edcd
0680eede0380eebf
fc03ec712c00fab0
fbf3eaabf8030676
07f8024cf7fb131a
0802f6790400fe9c
f0830468f8830452
22b015432e2118b2
e769210973932d08
66ec305bcf2c13f0
7872fd31a7699d57
9bff0b6e9fff07ae
00040c4301fc009b
c073fe180000fedb
207c07dcec79e821
003e00ce007ce9d7
c03f187d003e0cd2
c07ffe73c07f0f58
8007ff308007ed4d
f83ffa02e007ed84
ffff0471ffff070a
03fc0e9987ffecab
00380fc100f818bd
c07ff2fa003c0124
80ffefa1c0ff1832
00000c3d00c0e7e5
4000fa180000e8a0
fbfff73df803fd1a
06f8034cf7f9f954
000214380000fa18
e00112acf0030198
e021d84e294b6ac8
b417ffc9a2b96522
a4886f99de3d92c8
3e029a959ea3dde7
3fff0db53fff0362
00eef5ba01fe0231
0011e8a500000e2a
f83d01e3c039fc72
803f0109e03efd90
c07fee2fc03fe898
807febcdc0fffde2
800f0204800f0f4c
eb1f0881c007fc48
fffffb6bffff0eaa
1fff14d03fff07b3
003cfc611ffe0ede
f07fe92b003e0dec
80ff1647f07ff057
0020fe2e00ff1750
c003ebf90000063c
ffff05f3f1071562
0638ef9ce7f917b3
7806074408001589
f83f0289f83ff839
dbad91072cc28d9c
5bd5fc4907139213
47dfd1178bd3c778
636338bf7d192c02
7ffc050e3f700738
11fe12da39fc0f12
0017ff3e01feec57
ec1f16aa80190846
fc3ffe62fc3f0a6e
ffffe9f5ff3f0463
9fffff5fdfff0408
800f0154003f07c6
ff871330c107e7ba
bff911c7ffd30760
3ffcf4cd3ff8f267
1c1e07973ffcec2c
f83f00c8181fe841
f1fff359f87f0d63
003fecb301fffc4e
c007fe7b000f0738
ffffe7c3f1c70e46
061815c187f900c7
ff1f1506080cf9fa
ff3f16e7ff1f09dd
275140db49100378
f14a0bcb6c99b3cf
bb51de85f52ea85a
b0458fe1948793a2
7f3804ef3f10f1b7
7ffeeb1ffffc1767
078fe9870ffe1511
fe1ff4d70e07fe2b
ff9f0371ff1f1475
ffff141effbffb6a
3fff030cffff1222
1f8feff81fffea66
ffc7f2c19f87f504
1fc0077dbfc1058b
05f0000903c0f8bf
200c0c7e2038f8dc
f01ffbca780e15d7
f7ff0e51fbff1247
07bff8568fff0332
ff0fe886070f1178
fffb1572fff7ff9a
0000edd403f806b0
fd87f65e00040986
ff9f16bfff870bc5
aeb612a7d8df0ff6
749ba70633b2e3de
0ba8bbcfb52ff00c
96246f42e6465f01
7f80013e3e0003ac
fffe104afffc0ad4
07dee8bc3ffe113d
2f03174d0306fb85
ff83e85bff031886
7f810333ffc3066d
7ff812f93fb0ef27
3fce0fa97ffcfcb5
3fe3179e2fc70aee
38e017fa3ee0f439
0040f4c90040f4b3
0000f565000017c4
f0070726e006f973
f7ff116effff178e
07dc0eec0fff1509
3f870ca3078e181b
fffbec58fff703d3
1000059018f8ef31
e183fdec000411dd
67801238e3c1ee4b
7990d0fee9746256
2426cc2cf10ad60c
bbb085f906937e48
e98c761c04ebfad5
6000ef342000e70c
67f0ecf3fbd0fed8
0080fc3900f8f43c
438017a4018006f7
ff8118bbef81f2f2
7c00faa2fe00ffe8
71c0ee99780016c4
07c0f2ef63c01842
3f00e9ed0f801034
7d780f0f7e3012fe
1038ed387a7c12dc
c0060bfb800ef364
e0c7fae9e00f0556
80f1fd9ce0f7f54a
03c8186801f8f598
0780eb9b03800eae
7c7809bd2e00e9d7
300c0647787c0ac4
c043f6710006fa05
00000d4ac0e3187c
956aeca9453346c9
3a63bcc5d1bcb00c
0e8b8d209d471400
83abb354b26d0893
00000cb000000ff0
c0700d9cc061f30a
00f802fb0078e9dd
00c0f2e100c0e783
000006d80000f26b
7800eff468000eee
f3e0ea7ff900e7d7
07c0073ec7e01527
0c0000770600ea32
ffbc0cf17f00079a
bf7fff0cff7ff7fd
b80f147fbe1f0677
d0671819f80ff976
0071f053c07b16ec
01e8018e01f8f90d
0000f4b701c0f130
6000ec790000fb36
f03ef76df83c15bd
c07f0fc3fb7ff075
8020f4e0807ff80c
b9b38e65cac3b0ee
e22eeadc9d8bf385
db41d6a547630316
fd934cd2aa44ce20
81771070802fffd2
8679092ec77ffadf
907e0fc88c3c17c2
00e7f611d0ff05a5
0000f3df0040f948
e000064a8000f829
e7ffebf7e1ff111c
06e0f10287ff0377
0000f4280000f207
f78011d0f1000938
7f1cff57ff9b1184
fc1fffb2fe1ff124
f87f04dafc3feec5
80fff56af07f048c
01fef0fc81ff0bbb
000008f303fce8e4
c000f1bc0000067a
fdffeee1fc1f0037
97bf0a15ffffefc8
ffbfea9f8fffee3b
3404a7eb6ae5d0d0
75ee86553b32e932
bc0ce7e8fecce7b7
7bb11279e89c6fe9
87ff0dac83fff33f
8e3f0b4f8fffffda
f87f0916bc3f0df2
807f03edf87f104b
0006f822007feb90
c00700738007e99d
c7ff10aec3ff11ec
0078f85107f8f54d
00000b720000e94b
c3c1f323e183fb7f
0e000945c7800cdd
fc00f3b47e001663
f83fe82afc1f1893
c3ff0a4bf9ff0d24
07ffea0283ffea51
00fefc5e07feea6e
8003eb000006f7da
fdf7f536fe07ea75
37ddfb7cffffefdf
2f9f1663079e10c0
864d3f3386dfcfcb
83c08342a3c8e71b
b34028bf4a237de8
072f6b9e453b828f
07ffed1c9fff1895
0000121807dbf259
f83ff3f620080356
fc7ffd83fe7f1700
803f0bfc903f02e0
c3fffbc8c1bf0934
8ffbf872c7ff15b6
0038e8a606f8f8f9
f06ff3f4000c0b0c
83e3f9c4e1efe86f
0000e8380280e85c
f800ed606c00049b
ff3ff85ff803f84c
ffffebd8ffff0762
0fff04631ffffe86
0ffc05790ffcf8a2
1207f1d00f8e0f5c
ff0313a2fe03f781
3fc0f5bdfffbe8a0
1f80fc801f80efaf
8567750b09c7fbf9
658a81ac539fa505
2a75d581be47e8da
5270f223e0adc2e2
00f016cc21ff0d22
00000a3800001839
ff171685400001d1
ff3feaaaff3f1503
fffff7ceff3ff77d
9fffeddfffff174c
1ff9f9471fffea24
001cf4670038ebaa
f9fffec3601e0b30
83ff06a1f7fff109
0000fcd200c0f2d6
f801f99f000010af
ff870b78f803ee9b
fffffc17ffffeb67
1ff812ae1ffc11f5
04fcfa0107f8fce1
2307188f09cefb2f
ff81eae72703e872
fff813b9fffbf7e4
1f80e7c91fc004b5
23315db8e86b1f5a
fc80412fa78cd5d9
98690cd8e61ec291
6a2a6408b65e112c
00780e330070f7bb
010407f100281213
ef87ef1dc306e76d
ff99e830ff830edc
ffffe924ff9f11b1
3fff0550ffff0dc9
1e78ecef3ff008e6
000ce76d10180715
ffff014af01f0bd4
1bff0d23ffffead5
00040c5d007cf4ac
e007f3b700030951
ffc3f5e4ff8718a9
3ff007cdffc1f9d6
1ff0184a3ff0e868
0000eace0060111d
4384eed701c80568
df81041e0700107b
7fe018c2ffe0f871
3f80ede83fc00570
e7c6773fa4e57818
39113586192e2f3b
116b704df62ca1ac
e0bcb243ce822134
83ffef9f81ff007d
03cf055983fe11d1
8fc317228787e8cc
3fc0f7f5ffc1074a
3fc0e8ee3fc01414
3fc0eb493fc005ab
383806b63c70eeee
fb0e14ea311cf9f8
ffff112dff87ed7f
3ffcf935fffb143e
000ee9d6007cefa4
cf070a6b00071755
ffc3046eff8313d4
3fe017fa7fc102fb
38f8ea563ef0e915
0030f74500300f8e
c3ef12a7c1fe138e
07c00f3e03800d87
3e40e8e2efc0f599
3800ffe83c00015e
882ba9eba3e24ea3
b3bb1f7dcd13bf41
47885ffde5b54afc
84842ca5e908e148
c3ffebbf81ff0677
07ef12c707fffb8c
07c0f38107c7f292
0fc0002d0fc00645
0e0009ff0fc0eaa0
7c0001583c00078e
7818e7d97800009e
ff8feb9bf98c0184
ff83f1a4c783047c
7ff8f5457c71f23a
03fe055431fcfd52
8f870d0c878ffe83
ffc10d7fffc3e746
3e4009213fc00bb7
307807a83c70184d
007e111d003c16f9
01ef08dec1fff982
01c012d703c0ef46
0400178b0f800aa6
ffa0133d7c00f842
4243da079c3dc99b
324e52299a62286b
07ba82c1d99b65d2
50bf7ee4317ab4c1
83fff3ed83fff555
03fc05da03fced05
03c0fee103e0e8c6
03e0f89403e00d66
0000ecc903c00fb2
f80018cc080000f9
f80ae93af800f1a1
fbc314c8f9e7f9d0
0200f35a01c0fecc
79f80c7a0010f48c
03fe020efbfcf83f
03c3141f03c7f4d4
0000ea3103c1f880
7800034f00000df5
f83cebb178300b9f
f9fffb92f83f11a6
83ff1494fbfff755
01e0f84403fcf88f
0000fd670a000bb0
f81f01a90800f0ba
bfe478f9b7d72c6d
0be69d59e250ff1b
37260ad553f90aa8
8aa0da393c97a04d
01f8fd5801f8ef76
0200fceb01f80b33
fef3e97c0602e8a3
00f81798fffb01cd
00780d4c00f8fe59
000208cd0000131d
c003f84cc00308ff
c00313c9c003f780
f8030bc2f00315ba
c0f9ef47f07bf98c
01f8eab701f80293
0078049903f80094
0000edcb00780e95
c1fb089900f009e7
068000800380f222
fc03fa782c00fa87
fbf3f7a8f803e99b
07f8031af7fb0dbc
080216a504000584
f083e75bf883ec0e
dd9d16c6ab4e3a87
0758a065eb4c2f38
8865ffbea57a840d
b25f620b553f35c7
9bfffd849fff0639
0004e9c901fc0410
c07306e80000fa3c
207c1880ec7906da
003e0a0e007c0591
c03f1859003ef765
c07f02cfc07f0fce
80071376800706ef
f83feb04e007ec97
ffff14e0ffff0f94
03fc0bcc87ffec12
00380f4700f8f5bd
c07ffd4a003cf49a
80ff047cc0fff6bc
0000eb1d00c0e948
40000c1600001022
fbff1168f80315cf
06f81519f7f9f08a
0002f4a20000feb3
e0010bb8f00315a2
474f03b26644f22c
9ea545e4170402c2
289af5f48b978ea6
205b0513ef711202
3fffed493fffef0a
00ee102901fe1846
001117e900000c30
f83df61ac03906e7
803ffa43e03e1302
c07fee57c03f0187
807f0265c0ff0b8d
800f0042800ff43a
eb1f028ec007f6b3
ffff167ffffff0e3
1fff02013fff0f1c
003cfcac1ffe17d0
f07f03f9003e0fb7
80fffa8ff07f0321
00200c0d00ff0a43
c00313230000ef53
ffffe8ebf107ffa8
06381658e7f904da
7806e89408001410
f83fefc9f83febf7
e18008ab7fedf9ab
16f096e0295fe242
23c6d255341b6adc
585b65a473285feb
7ffcf45a3f7017d4
11fe10c039fc118d
0017ead101fe02c1
ec1f0fc08019f00f
fc3ff2edfc3ffd36
ffff1664ff3f05d0
9ffff247dfffe719
800ff19d003ff1ab
ff870236c107f399
bff91307ffd3ec03
3ffc0de13ff80684
1c1e043e3ffcfa79
f83f0d08181f1125
f1ff0c6cf87f1434
003ffd5001fff770
c007fd8b000ff6f0
ffff098bf1c7f76b
0618121487f904cc
ff1fec67080c05bf
ff3f0d73ff1ffc13
ce55406039847b88
2032f208887c99af
a6818b2aebc58ff3
398841e2e4d946fd
7f38fbe23f1006c7
7ffe0d26fffc074a
078ffd2b0ffe0729
fe1f17770e07fc38
ff9f000dff1ffc3b
ffff0dddffbf0d4c
3fff0239ffff18c4
1f8f18331fff0de3
ffc70ee49f87e9b6
1fc0f597bfc1fafe
05f0f9cb03c0ea79
200cee2b2038f9c4
f01f1272780efba0
f7fff3f6fbff06a9
07bff1a58ffff0d9
ff0ffd93070f0202
fffbe97cfff7129b
0000effd03f800d1
fd8708200004128b
ff9fea1bff87ee34
7a0ad822b6b2402a
3a8f01a57de9972d
f14da31dd7bd9807
ebdee51b59c6ab7e
7f8006343e0012b0
fffe02c7fffc0d3f
07def6d93ffe0db4
2f03fe6a03060cf7
ff8315d2ff03f6c1
7f810538ffc3f250
7ff8ede63fb0eedd
3fce158c7ffcf732
3fe3070a2fc7f3b0
38e0f9ce3ee00f85
00400df40040ed5d
000014f900000dec
f007143ce006f2d4
f7fffee8ffffeb93
07dc0e900fffe7ba
3f870c8e078eeabf
fffbfc38fff705f0
10000a5c18f801ed
e183f6480004ecc9
6780175be3c1ecbe
b0ddcf81c3352eb8
861f89daf26c00b9
37539a1e954c52ae
79ac8bb3f3c2be8d
600016992000fcdb
67f01852fbd0fb60
0080e7e100f8ee95
438004430180fba7
ff81f527ef81148a
7c00fc50fe00f962
71c0e79c7800ef24
07c0eaee63c0e9b7
3f00f1410f800624
7d7807d67e3018eb
1038f6127a7cff31
c006f698800eeaf1
e0c7f9d6e00f0507
80f1f92fe0f7fff3
03c8f68a01f803ad
0780e73203800f1a
7c7807552e001454
300c0ad9787c07f9
c043edf100060dec
0000ef25c0e3ea78
b4bfe45fb4d1a526
51effb906e6b6f65
63a2cb61ac91a557
600fb099cce1a9af
000016160000e905
c070f05cc061eb07
00f818520078eaa5
00c0124900c0fc05
0000f2b20000f0a7
7800fb45680008c4
f3e0eb9df9000618
07c0f617c7e0f2f0
0c00edf40600e7e0
ffbcf2fe7f000601
bf7ffd4cff7ffa8e
b80f0576be1fe725
d06714bff80f0a93
0071113dc07bfd8f
01e8fdbc01f8e74e
0000086701c0f2f5
6000147f0000e9e6
f03eeacbf83cfce8
c07f0b71fb7f1202
80200c20807ff506
d01787e9db776267
1acd44898f6bffc3
a5dee0a618e3a569
7363baf48bcd635e
81770db7802f0ee3
8679ffd2c77f1112
907e0b918c3c0d73
00e7f0cad0ff0752
0000e72a0040ef5b
e000040c8000062b
e7ffefc6e1ff136b
06e0e8b987ffeb65
0000f12600000a73
f780f30ff1000364
7f1cee63ff9bfb95
fc1ffee5fe1f0daa
f87f18e8fc3f0751
80ffeec7f07ff02a
01fefe0781ffea24
0000120c03fce9a8
c000eb0900000739
fdfffb28fc1f190e
97bff01dffff0bc7
ffbf064b8fff1845
7dfd4f24eb063697
77cecce516bf2c0a
b9d167465f6318a3
1ca726ab60d7e343
87ffeb3e83ffff5a
8e3ffc838fff020a
f87fe722bc3ff8bf
807f13fff87f0808
0006f645007f0d8d
c007fc408007097d
c7fffb99c3ff0b62
00780a4d07f8fc41
0000f439000017f5
c3c1e9bae1831697
0e00eb11c78004e4
fc00f4707e000324
f83ff7c6fc1f0e27
c3ffed0ef9fffe07
07ff041883fff315
00fe12d507fe18b5
8003f0cb00060eca
fdf7eb1dfe070dfa
37dd08b2ffff0c6b
2f9ffe12079ee837
2f665853c38a90a0
a5f14bda7f7c3930
24e8ef470e168634
93547ce5221bd3ad
07ff07999fff0fdb
000003ae07dbf490
f83f125320081268
fc7f080ffe7f17eb
803f048b903feb71
c3ff14e6c1bffc14
8ffbfa3dc7fffce5
0038f4ba06f80265
f06fff32000cfe23
83e31342e1effff7
0000e9fd0280f329
f800ecbc6c0002a9
ff3fffcaf803031d
fffff234ffff0e7a
0ffff84d1fff0102
0ffcfdec0ffc10c2
1207144d0f8e0b98
ff03ed18fe03ef7e
3fc00d4dfffb136a
1f80e95f1f80efad
ada49da7626b0782
562b6ca2f17f112c
da28fd98cba4622d
f0dc7b8673a00ef7
00f011c821ff0ac9
0000124700000f84
ff17ecd24000124a
ff3f0457ff3ff1b2
fffff40fff3f1219
9ffff3baffff0530
1ff9fc771fffe8e6
001cf43200380125
f9ffe986601efe78
83ffea81f7ffefae
00000eca00c0eaea
f8010b6600001499
ff870d5cf8031406
ffff1115fffff07f
1ff80a641ffc01d1
04fc0a3207f800c1
2307f16309ce0718
ff81e8632703fac5
fff80177fffbf234
1f80f7791fc00e8f
a92f04cec045504a
4ebaac3045314a29
2b907ee89e3b3530
384705f3431e5e06
0078e9270070171a
01040abd002805eb
ef87f917c3061007
ff990c94ff83ec9c
ffff04c4ff9fe9b0
3fff0388fffffa62
1e78f10c3ff0fe31
000cecb11018f359
ffff0d81f01fecfc
1bfffdecffff091a
0004f681007c1844
e007fe5700030cda
ffc3f76bff8706e1
3ff0f128ffc10d60
1ff0159e3ff000c0
000006760060018c
4384f4c101c8074f
df81e86107000dd2
7fe00e0cffe002c8
3f80ef203fc0054e
f4f899f004363249
e35d18bbd5590c13
3c27ec8b1a0030bb
c9b3aac83f569eaa
83ff032181fffae4
03cf117e83fefc0e
8fc30ffb8787f2ae
3fc0fe9affc10f54
3fc0eea83fc00599
3fc0063d3fc01325
3838114b3c70f5e1
fb0ef9ff311cf458
ffff0dcbff8706dd
3ffcfb60fffbf541
000e0666007c001f
cf07eff3000711c9
ffc3156dff83f2c2
3fe0011d7fc104de
38f8f7853ef00177
00300f8d003011bc
c3eff5c9c1feea3c
07c00a230380022a
3e400c5befc0fcf2
380016e03c00f3f1
7349c078ebcd93e8
dd626f7eca79d0a4
132fe90933fbf6ee
b99952a4bfce16a0
c7fff99a83fff9ab
07efe74d07ff0ea0
0fc00fbc07c71552
1fc0f0ea1fc0fac1
1c0017a71fc01184
7800f9a33800f0a4
7118fb8c7800fb4b
ff8f0c25f78c06aa
ff830bdfdf83e7db
7ff8e9e57e7115c0
13fe018439fcf205
8f87f265878ffad1
ffc1fa71ffc3f61b
384002b33ec0fa7b
207811a5387012fc
007e16fa003cf0d0
01ef10b1c0fff51b
00c012ad01c0f1d0
0000ffdb0280069a
f8a001b468000f10
cb3965ce65fcf89f
d21cd5fde86da322
65c35e7fd06624e8
e5498432a05819c3
9fff06cfbffff5d2
07fc166d07fc1343
0fc0f5610fe00031
3ee00ed81fe0f74a
30000ebc3c40f35d
e00017492000f158
e78a0af0e0000b06
ffc3f869efe7f37c
1f00032a1fc0015d
7ff8f2753e1013b7
3ffe0b54fffcf564
07c3185b13c70fa3
2e00ec1807c1f749
7800ef813c000bf7
e03c024170301783
e07f0ce2e03f11a9
80ff0b59c0ffffdc
0060f9b600fce98a
000012de000014d3
e01f0ca3000016af
07a4c5bed3cde49a
a76cd1ec305717fc
42a602c71ff1e16e
a02ae699b6b91406
3ff8e8363fff11bd
0ff807951ff8fbe2
0fc018aa0fe005c4
1800f9ef0c40e736
7000eef93000ffd9
e007eeaee006e918
e7cff38ce187ed23
0fe0ea34cfe3fea2
1f80f76f0780f159
fe80fcbd7e0005ec
79fef4f5fcfd0388
01c0093831e0f102
00000efc00000095
f810ffad6800fc61
f01fee8ef01f0c66
f87fe89df03f0793
80ff0ceff87fecd2
00fef34c00fff87c
00050468003ef6cf
f8bf034cc0270646
6b55e4cd7e82ca5c
6035f5891cc5ea0c
b41d6e86e9864a0f
7b2f8e6db54462da
3ff817413ff0fbba
07f00ead3ff8fb6b
0060eb8907e0076c
2000ef9d0000fddc
e01ff3f8e0180d52
e1df0ec1e01f14aa
83e30061f3ff071b
07e014bd03e10556
0700fffd03c0fdcb
7c00f4b10c00fb26
7878eb33fc010d24
03f810a971fc00b2
0000f5970000f172
fe1fea31c000febc
ff1f095bff1ff9ca
ff3f03d1ff1f0e5e
fdfff115ff7ff92b
01ffe818bbff08ff
021f126003fff31a
ff1f17d8841fefe5
f0a8f02bb7cb92c0
22b96427e04cac8e
1118cec14573dea7
afc5dbbcc6dae02e
7ff004153fc00553
13f0ee793ff0e925
0000190f00700391
c00e0db3000003f1
c01ffc46e01ff199
ecff1257e41f0e15
00f30c39f9ff0bcb
00e0e98e00f0187b
00000faf00e01578
6000167e00000f0a
fbfdf71ff80109ec
0ffef4b0f7fff3ba
180605790c1efdce
ff0feee6f80703d6
ff8f0cb1ff8f0824
ff97fbbcff87f864
ffff1742ff1fe982
3fff0497ffff0d06
038fee1403ff0518
ffbf00910787f87d
2ed51ee5560f533f
36e445c57964fa42
491980cc006ef2f5
3362105f60bec29f
7ff0f17a3e000e5e
31f80c337ff80e82
001cf18e0038f10f
f03f1190c01e071c
c21ff3a2e09fee37
c8771201c40ff354
00fc0833f0ff0be7
0078f994007cf438
0000104c00f8f3ee
c00217fe0000e881
ffffe73ee903eb72
1fffff42ffffef43
380e0a301c5c0fe1
f1830753b00708ab
7f81fdc3e3811835
7f80f54e7f800055
7e1018767f00f677
7ffcf28afffe0ef2
03ccf58813fe14c5
0f81f58d0300111c
aa3f2886ac249664
d0d7c40df0dd1c4d
023a6496002ffe58
61b0a74c371bfcb7
7d00fc223c00f251
7ffcffa2fff8150b
001e0641003c003b
ffbfe883f81f0415
defff1f5fffffc03
9833028d0003144e
ee7fe829f17f040a
007f08e6047e171c
807ff227007ff890
8007ed1d000fe744
ffff0e6aefc7f453
0c00ea99bff11315
78060b2308001392
e0c3e7daf047fb13
038006a78181151f
2f80fb4f4fc0f679
7c00057d3e000be3
fff80114fcf0eeb4
01e807fa33fcfa20
0080fc110000f17b
2dbc00c7048930f0
c008096e41f59f57
cc26bb1c3da43d56
da6e327ad63fd74d
e3000fbd0000ef7a
fffc085dfff90a12
3c0e086d3e1c0f89
ffff0be4fc0ff97c
3e3fff70ffff1798
7b9fe7f00001fc79
ffffefbcfffffad8
bc7fffc39e3f156c
93fff3b9fbff1588
8787109683df099e
ffe3fdc58fc7edf1
000008d810e0f575
f00e0be8000005fc
f1ef105ef87ff34f
03c0e76c83e7ec5c
0e000f5a07c01560
7c00feb21c001853
fff912eefc00fa97
03fceda57bfc13ab
000009a50064fc80
99c4bc73796ac304
2f80803ff4dac963
63c528c22eba0d6e
2d3ed01d11a5f100
c383f186810000d2
ce180404cfd30e81
780613503c0cf437
f003f63cf807f555
61080e46e07110c2
ffdfeb5b0304150f
1f9bffdbfff7fed6
7f3ffa101e180da1
fffff13affff090a
0fc7e9d80fffecbd
3c71e8261e63fb94
00000b911030e8d1
fe1ffb59400617ab
fdff1337fe7feeaa
03f7f480bbff06a7
0600f24007e01457
fc0009d10e00f4e0
fffbf091ff03fdc6
17fc1011fffd0ac4
0fbee80807fe0e5b
7ff1b7b8cd4ab958
9f0b4dc9110b9ce5
22fd3b4c83b0bf77
a81e0eb85d5b00ec
83e7ffea81ef0d15
0000fdf582c11019
f800e7502800fe32
f003efa2f803e871
c188f63cc03109a3
cfe312aac7c4f63f
0e0004f89fe10f2d
79800dd61800ea92
fffdfcf6fffb13e9
0f800f6e0ffcfad9
7c380f283e20ebc7
f38eeab8ff3c129d
fe07fa14ff0f0471
fdfffd9cfe1ffd61
03fc040bfbfffc99
0000edfc03e0e85f
fe0209550e00f4b3
fff3ed82ff030d83
1ffc073bfff9eb88
181ef50b0cfc072d
8c423135be924b43
27ee74e70d280a00
1d2ca7118044dd61
7af60a6112c5c728
00f710a383ffffbe
00001427004004b3
e007ee6200000f5b
f17f18e2f81f01fe
83cff0a7c3fffe3c
0fe0fde487e70925
1c00e7201ee0f39c
f1c006023800fcfc
07f0fff1f7f1ef67
0400044b07c0f658
7c1801011c00127e
fbcf0f3bfd9ffff3
0603ef11ff871138
fdf1057afc01009c
03fcec6efffff286
00000a7b03f80011
e001148d0000058c
ffc10cacff03fb06
3ef803b6fff80ac9
30200081000014dd
966e3bd6f4241ee4
b0015547dc154418
301d65eb7b48063c
d48a008e6816da99
00ff0b629fff10dc
0004ef59003cfe16
fc07fd44c007fad9
ffff0bf1fc3ff78e
87fffbb5ffff00ac
0ff0034407e305c3
38000e4d0c000dc9
fbe7075f7804f248
07f006e2f7f3f22c
0000f2a006e013cc
f000fea32000183e
f9e50e59f8430e4d
0000077e23c009de
fc11ef3b00000342
73fcfe8affff0496
0004ead800fcf004
c001ff550000f394
c1c105d8e001138d
0000e96d6ff0e964
7f3e0ef700000342
5d4836bdd16d5e3f
08fe56b6f39d9220
247ba01c196e410d
6f360ae1346b8d33
07fc0f6bbfffed0d
071ff57203fef07a
fc070c8b8e0fe78c
fffffcaffc1fee7c
07fceadeffffef64
00000e5c07e0ff91
7800f56a00000f79
ffff074aff0fece8
07f8f12efffbe7d0
0000e939004816eb
c003fa270002f93c
f8f10473f003eb52
000000c140e80c73
f803ed7f0000e857
f3fc03a3fffb1686
002c1122007cee28
c067f805000e094c
81e1153fc0c30ea6
01000cc3827015a6
ffbf102c031c0ace
9142c590cac08bbf
c1bafb570f832991
6eb85e574e8a32b3
366d50a88379835d
1ffc01f73ff81561
1f8ef79c1ffe0391
fe03e9470e07eecd
fff3f2e5ff0314b3
1ff8f9adfff90bda
0000e93403f006a0
ff06f19a0000eb68
ffffe901ffc7028a
10f80b623ef910e9
002cf7ae003802e1
e0070988c00f0c52
fe7ffc9bec13eee4
000cf4fef8ff0fdc
f803f9b40006f8aa
f0fd0fb2f9fbf293
003e0358003c0468
e1ff0b5dc03ffa24
83f7fc18c3ff0d7f
07880bff07f900c3
ff83f0fa0f860ae8
1274ec9f26ec80e8
525714ca8ee22346
9b30d53804c78ab4
08094c0c9359b9b2
3ff812cd3ff81437
0040068c3ffcec55
0200eaea0000128f
fff1143cff030cab
3ff80eaffff90562
070cea6e07f8106d
ff87f9410f861155
fef1042dffc3f71d
307804e23c780e52
001e07a0003c0420
c20f0e7bc10fedd7
fc7ffa24ec17ef50
300f0775f87f17f7
e00707570007130e
e37dff79f17b0d4f
001ee9f8003cf585
ffff15acf9bfff8e
07ffefcac7ff031b
0fc415eb0ffffe4e
1f8005b11fc6fa53
b459806c3cce1904
d2f4373cb576440b
e1760e27d6e6ff04
dcffd665e2a83b12
3860f2063ec0f5cb
0020fa693060f8ce
c3000f9601800e06
ff8112f5ef011112
7ff8f0b2fff0fdcb
1fcc13153ffc0eb8
bfc3f0653fc60b25
3c0012ac3e01fb6b
787c0b5f7c38fbd7
81ff10c1f9ff125d
8207fdaf83cf1909
fc13f4208403166a
f00f1859f83d06b6
eb070c52e0070d81
ffff0e5dfffffb5d
181e173f9c1e00f4
ffff0bacffff134c
07fc120907ff0fe6
0fe0e82c0fc8fb44
1000ea821fe015c3
bc4f94af45405939
aca7f00fa0f5368f
b46ec9ff8b0d338b
7c33c150713724dc
3830fbfa3c00f726
f1fcf91d7078ef15
0386f52d83ce0ad5
ff8102d8078108c9
7ff80bb1ffd001bd
0fc0173c3fc80cb7
3f80ea680fc01713
3c00ffc23e0016dd
fc3f07b7fc18f8a1
f3ff04a1ffff0cd1
0607f3aa03fff6c5
fc03161a040000ad
f81f007ef81f04be
ffdfe81ef18fec58
8e7f1279ffff0bd5
3806ea093c0ce9b0
fffbf26ffff70cbf
07f00be307f81824
0c20fd9507e0e781
3020fdc53fe00ff4
e5288b4d1815cac5
4e8830d7fb69bd99
346908e4270d3285
2f8d666f9d0dc7d8
f81cffad00000f66
fbff01dff9ff0411
03c7150383fff80d
0000023f0000116f
7be0131079c002a7
00000ea103c00ed2
7000e8a00a00f116
70000ae07a00129d
f817e9cff802fb5d
f3ff1508fbff1113
020c112a03fef96b
f803fa2f0000132c
fa1f05caf81fef0a
fbc70f06f1c718ed
0a00fe1001c116e2
7804eac70000e964
f3f9ec42fbf3ee6a
03f00bde03f8ffee
0000f0780200ee45
f83ce9a0781801f0
f5a9acdb16726d1f
91cf3885f68dd758
db7e8bf00d476460
415e3d3271ae5afa
01f8028e01f81113
0200fa9701f8f923
fef3147d060201f3
00f8eaa9fffbf799
0078f17c00f8070e
0002f91f0000f936
c003f490c0030eab
c003fc31c003fab4
f8031476f00318f0
c0f908f8f07b056e
01f8f6b801f80329
0078e9ae03f80e6e
0000eda1007814a7
c1fb0e5000f015bc
068018d903800197
fc03fb952c00f872
fbf30098f8030302
07f8f46bf7fb1244
0802f7180400f815
f0830900f883ef75
64a9e992e22ac404
b184d44f779a376d
cf416640dfdb2ac0
936e77644a1ef75e
9bff02f39fff0f7a
0004e86601fc0c8a
c073e857000013ea
207c0fe0ec79fd52
003e0d24007c0d8c
c03f13dc003e02d9
c07f0ebfc07f07a1
8007f10b8007ebf8
f83f0c34e007ebec
ffff0e7dffffefe7
03fcffe487ff16ab
0038f57700f8f29d
c07f0042003c0239
80ff0586c0fff209
000002d200c0ec69
40000caa0000f197
fbff1315f80305a0
06f80360f7f90901
0002efc700000e87
e001f612f0030a4d
2dbcc1e3ecd9883b
f3d54de8b0efad96
5592f921fee1a1fb
341b128db10421e4
3ffff6893fff06bc
00ee02ad01fe18a3
0011f6930000fd7a
f83df601c039ea4f
803ff728e03eeff2
c07f0b32c03f0ab8
807f028ec0ff003d
800fee48800f07fd
eb1fe72ec007fb6a
ffff0485fffff0a1
1fffef443ffff4a7
003c08f31ffe09d4
f07f0acb003ef2e5
80fffe64f07fee06
0020082b00ffe77e
c003e9b50000e957
fffff8eaf10714bd
0638055ee7f91255
7806030e0800f3a4
f83ff262f83f13a5
404f478f9415b365
8e87d050b1a710d0
3748d0440b3556df
a7005d9a3aa50e64
7ffcfff63f70e740
11fefd1839fcf1ca
0017050201fee9e7
ec1f144880190a3f
fc3f1832fc3fff0c
fffff8cbff3f0846
9fff08fddffff20d
800f0db6003feb03
ff87f8cfc1070e11
bff9f47bffd3eab9
3ffc0fce3ff8fd2f
1c1efb6d3ffceeb7
f83fea3a181ff425
f1ff15e4f87fedbb
003f054a01ffe849
c00715d6000fee22
fffff963f1c7f3b8
0618fe4d87f9145f
ff1f1764080c160b
ff3f1226ff1f0fb1
d88badfa153f68d4
b34d228a51e41e95
74d8285cf65fa06f
2dff77ae5c1b3dc9
7f38ef463f100f10
7ffe0dfcfffc06e8
078feb450ffefc73
fe1ffb7d0e0707d3
ff9ffb0dff1ffad3
ffff0c01ffbf16b4
3fff0d40ffff130e
1f8f05b41fff0557
ffc715489f87fa6b
1fc00e48bfc1ece1
05f0f28803c00285
200cec4520380e79
f01ff4f5780ee7fa
f7ff0ea9fbfff35d
07bf0fb08fff1520
ff0f07da070ff02b
fffb04dffff70113
0000012603f8e712
fd8709ff0004e94b
ff9f15ccff87ec3c
ea51ce70d15f5710
d85c7753ae48ed48
8cf0cda3cc301697
9c1e1a22c5fc6cc9
7f800f323e00027f
fffe145efffc0ac4
07def01b3ffefed5
2f030d6a0306f041
ff83ecb8ff03f502
7f81ed3bffc3fd2b
7ff8fd093fb00e51
3fcef59a7ffc032c
3fe3f9182fc709c4
38e0fb483ee00ed4
0040eb4500400fd6
000000ff0000f8de
f007f0d7e006f04b
f7ff0f42ffff0afb
07dcef080fffe955
3f870150078efe60
fffb094bfff71354
1000177618f8173a
e183102300040418
6780f369e3c1068a
db7241acec0de21b
8d30e9c107ecfec9
c78d855a4c752610
29d1672c23c09354
7c0005433e0015cb
7ff0f9c6ffd0ffa3
0180e8e903f8e960
4780fa830380f44a
ff81e8edff8111a1
7c00e87afe0017d7
79c0023378001630
07c006a373c0f4c6
3e0006060f801645
7878eaea7c300f95
0038051b707c0cf5
c006f8f6800e07be
f1c70392f80ff9e8
83f1f927fff715a4
07c802a403f8066b
0f80025e0780f006
7c78fe7e3e00ff6d
300cfd8b787cef5e
c04302e70006f8b9
0000004bc3e3e827
ba9340209f0f6d59
ae4d2ebbe7d0976b
8765702bc7923a41
740a6aea97e54bcd
00000921020016d6
f1f0fcfbfbe10d6c
03f8ef820bf81359
03c0fe7d03c0e8e4
0800fe780000fd59
78000a98780007a7
fbe0e7e8f80013ed
03c01733f3e006ea
00000a3700000f94
f83ced1b78000850
81fffdd7fbff0bf1
800ff1fa8a1feef9
f1e7e907fa0f1154
03f1170dfbfb0c86
03e8e73e03f8f8ef
0000164703c00af0
7800f0b30800f0f5
f83e0824f83c06e0
f1ff0219fbff123c
8020f01883fffb15
c819898d25cf0b92
9daa2931d83b568e
