a5c30114
c0580841
00000000
40000000
f7050000
28000000
00000000
0b8c4000
80000140
10001000
5e80de80
9a80fc80
6e802480
32803c80
8e808e80
da802080
9c805a80
06804680
c4d38c40
00000000
00000000
60605e5e
5f5e6160
5f626261
60605f5e
5f616062
605f5f61
605f625f
61606162
5f5e6061
61605f61
60626161
615e615e
5e626261
615e5f61
5f5e6062
625e5e60
60615f60
61605e61
5e5f5e60
5e61605e
5e5e5f61
625e6061
5f625e5f
5e5f5f62
615f5f62
605f615f
5e5e5e62
62625e5f
615e6162
62616160
61615f5e
605e5e5e
5e606061
5f616262
6261625e
5f615f60
625f615f
60626161
6262625f
61616161
7c7d7c7f
7d7d7f7d
7e7c7e7c
7e7f7b7d
7e7c7e7e
7d7e7d7d
7f7e7f7e
7c7c7e7c
7d7e7e7d
7e7b7f7d
7d7f7d7c
7f7e7b7c
7b7d7b7d
7c7d7e7c
7b7e7c7c
7c7e7f7d
7c7b7d7d
7b7f7e7f
7b7e7b7d
7f7d7d7f
7b7c7e7e
7b7c7e7c
7b7b7c7d
7c7f7f7f
7f7e7d7d
7b7f7c7e
7f7c7e7b
7c7f7c7e
7e7b7c7e
7b7e7d7c
7c7b7c7c
7e7b7f7c
7b7c7c7c
7d7e7d7f
7f7e7f7b
7d7e7f7b
7f7b7b7f
7d7f7c7e
7e7e7d7d
7f7c7d7f
8e908d8f
908e8c8c
8e8c8c8f
8f8c8f8f
8e8c8f8e
8f908e90
8e8f908d
90908d8d
8e90908d
908e8c8e
8f8c8e8c
908f8d90
908d8c90
8f8c8f8e
8d8f8c8e
8e8e8f8e
8c8d8d90
8d8e8d8f
8d8e8f8c
908e908c
8d8d8e8e
8d8c9090
8d908f8d
8c908e8c
8f8d908c
8d8c8c8f
908e908d
90908f8d
8c8c8c90
8f8d908e
8f8e8c8c
8d8d8e8d
8e8c908e
908e8d8e
8c8e8e8f
8f8f8f8d
8d8e8f8e
908d8c8d
8f8d8e90
8d8f8c8f
8d8c8b8f
8f8b8f8d
8d8c8e8c
8c8e8e8d
8f8c8b8c
8e8f8e8c
8e8e8c8b
8c8c8c8e
8b8c8c8b
8f8b8e8e
8b8e8d8e
8d8c8c8b
8c8b8c8c
8e8d8c8d
8c8d8b8d
8c8f8d8e
8d8f8e8b
8f8b8b8c
8e8d8e8e
8f8b8e8c
8d8d8f8b
8d8f8e8c
8b8b8c8c
8e8d8f8c
8c8c8c8b
8b8e8f8e
8b8c8e8f
8e8e8c8c
8c8c8e8e
8c8d8c8e
8d8e8f8c
8e8c8c8f
8e8f8f8d
8c8b8b8c
8c8f8e8d
8d8c8f8e
8d8c8c8b
8d8d8b8f
8f8e8c8d
8f8e8b8d
6a676969
6b6a6769
6a676a69
67676a68
676b6b6a
6a6b6b68
686a676a
6969676b
67686b67
6b676b67
6b676a68
68686967
6a6a6b69
69686b67
6867696a
69696a69
6869696a
69696868
69696a6a
68696867
68696768
6a69676b
69676b68
6968676a
686b6b6b
6a6a6a69
676b6867
6a67686b
69676a6b
6b6b6a6a
67686a6a
686a6a68
69686b6b
6b6a686a
686a686a
67676a6b
6769686a
6b6b6b68
69686b6b
676b6769
504f5052
514f504f
53525150
4f515350
52524f51
53535050
4f525250
52534f4f
50515053
53525352
50505351
4f4f4f51
52525353
5051524f
514f5150
51535153
4f4f504f
524f524f
53504f52
51514f4f
50525153
534f5152
50535353
52505353
51534f50
53534f52
514f5252
504f534f
5351514f
4f534f50
524f4f51
51514f50
53525252
4f514f51
53534f4f
52505253
4f4f5251
52505251
52525253
52505350
41424541
44414343
44434445
44444341
41414542
43454545
42434541
43424445
41424543
43414343
42454545
44444144
43424544
42444243
42444145
42414344
44454342
41434541
44424241
44414344
41414344
43444345
41414441
45414241
43444543
43434143
44414541
42444443
41414242
45444142
44454545
45434442
41434445
42414244
44434142
45434341
42444543
41454142
43444443
42414441
5250504f
51525051
53525050
53505250
50524f52
53505153
52525053
50515052
53505152
4f515150
514f5253
534f5153
50535153
53505252
4f535350
5153524f
4f535350
4f514f52
52535150
50515252
524f5253
4f534f4f
52514f52
4f525350
4f514f52
50525353
50535252
53515052
53524f53
53505353
50524f4f
51505050
5250514f
51505052
52524f51
4f525251
50525050
50525251
52515250
4f525253
