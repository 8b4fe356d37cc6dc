b77f99dfc4f1c58d
c836efd99bd2282f
03800a3901f81006
fff3099007820b15
3ff8f84efffb039a
1ff813433ff8ea61
0008046107f80f4f
200208b700000a54
ff83ee72f1030928
fff9fcacfffb0f39
1f00e7ca3f8817af
ff83f984ff8308df
ff810ebbff83ec26
fffbe799ff831087
1ff8ebd9fff9f87f
000808fa0078e890
c1fbf8300000f0da
0000fbd3c1f91434
fc0312de00020b1d
fe03f670fc03f71b
fffb10a4fff3ed04
0f8008dd17f8f874
92615ada0e146fda
ec53d1fafefef8e1
b382b03af32165a4
2c308cbca2d012f0
83cf01979ffff593
0f80faba07c0ec07
3ff0ee082fc001bc
3bf8053f3ff0fd1b
00000bc600780af1
c00710710000feb1
c1830dcbe0830705
67c0e96fe7c1ed52
2f00065d2f80fc60
ff81f3107e001467
7f8015807f80102e
7ff018e57f8013c4
3c78f3d67ff8ea03
203e02d9103cebef
c1fffa6de0fffdf1
000cffaf81ffea57
c00316000000ffb3
ff03ec7dfc03f7a1
fffff8b8fff3f922
0f80091a1fc00c0e
21cb1e7a473bcca5
4c5c91bdc9853aea
46e7aa018fbb9a9f
782a5642a25181a2
1fef0428bfffe93a
00c0f85203c0fabe
000012bd0000ec0d
62f8ffbb60f00e22
003ce7d10078042b
c06fedf6000e07c1
80c3fc98c04710c3
01c0eadb00c01844
000008440080005d
f800f43b6800fad9
7180f767f080f7d6
6600ef5a6380138f
781802406c10fe1b
f03e16ea701c0a4e
c3fff140e1ff0317
002eeaf500ffea07
c003f8ff000614a1
ff030f29e003fecb
fff9eee1ffe10b8a
1f80fee93fc01652
750f7ec0a1232423
8083df84b8b5a626
b5fee03be9e6d461
8aae967376ef214b
3ffc04ee3ff8009e
00600ec300f003ac
0000156b0000feaa
e3fc09b9c0700b15
083ee86d003c0c89
f87f1437f83f050b
80ff15adf07f0fd8
00f00fc180fb0b1a
00000bf500400259
e0000eee000012e8
e0c000a6e041f9f4
0000064300800c66
fc18ee860000f412
ffff0727ff1ef97c
bfff102dffff0825
107e0f441fffec3f
80070f0b000efe27
f383fe3ec00305b9
7ff00c9effc1fb36
0f80fffa3fc00d8c
1b500d17a63db6f4
e43323feaaaf6291
6c1cfb55be39f638
4fc8aae65b33fd3d
7ff8ed833ff005ac
107cf39f3cfc0fb5
811feb70003e0239
cfff0eb5c7fffa9f
181feb1f001df472
ff7feaa8f81f033f
9ffff81eff7feba8
18fff0339c7f07ad
00060034007efd71
c007f58080070527
f1ff032ef87f00d2
0000149683fff1fd
cf0f16590000e8b0
ffdff981ff8f0bdb
3ffff09bffff00c7
3efee7743ffcefa7
980f0ede1c3ffeac
c103166190070649
4fe0077fc3c11857
0f80ff300fc0f008
0b5c42bd59122065
6d326104c81266f3
c0045ff55cde3d88
b410e034dab4b337
7e78fce03e0005b1
303efda17c3c0ea4
c3fff9e871ffedb8
8eff01f387fffa19
300609920805ec11
f3ff0675f0070e97
2fff13d6e7ff0b9e
3dffeea4be7ff692
003f0ca6b9ff083b
c01f14bc801f08bb
fbfff667f97f11a9
07cf10ce83fffab1
8f83f3db02071739
ffc11494ffc3fe15
3f800af83f80ec66
7e3c075f7f98f446
782ffb397c3eef41
c1e30967f1efffb0
87f0f70083e1f611
008000030fe0f5c9
ebedfecd6b1173f8
3a7ec126b89fb9a3
f59c216ec51c2cf2
64b889fb460911d3
7c0014900000fe97
f87cef87f81808fd
83fff972f3fff29f
0408f7ad0673158a
7006ece00804f24c
c3c3e9c5f1c7f46e
0600fc7b87c1eeec
7c7e11d50c10f332
33ff09a5fffff03b
84070497000ffa0c
fffff5b3ffff07c8
07fc0bdfb7ff07a8
0582f53107860969
7fc017b0ffc1ea61
080011ef0600e873
7800e8ae780009b1
fc3f12487c00fe04
f3ffe8e7fffff7da
0670f16b03f7eb42
0000f81c0060f353
9674327261f6f1de
d5965a8322f0c52d
8df0ffa8926dd337
9f7a09050ff4c3cb
f800ee7400000948
f9fffbf3f809066e
83ff0846fbff0015
0000f0540230face
f82fe857780cf9a4
f3f71604fbff0fb7
000014e303e0f118
f8100c5d0800ff9c
f3fe127afbffefe1
0007ef22020e0100
fbfff9c7f9d3035b
03f816b603fc1509
01c00e8202000339
03e00c167be1f1ac
0800f9a8000017ea
f800ea16f80008b6
f81ff420f800f314
f3ff0128fbff0258
023000b203fe1757
f83c0ab40038e9a8
c1c96c0cc1eda776
2f9511d303bb753c
