5a3c0114
62aa10e2
00003d28
3eb80000
da00cf73
c5ffe148
00000000
07864000
fee00320
14d21f00
db809f80
3d802580
bd800d80
7b80c580
b7803780
9580bd80
cb80c780
81800980
c1b80015
fff901f4
0063f448
6a6a6160
8e8e8281
99999897
93929a98
8d8e9395
83858f8d
7d7c7e81
9e9f8988
7c7b9799
504e5a58
5c5a5457
4f515759
62625857
69696967
86877276
84848789
85817e7c
8a8c8f8e
8889878a
95929290
6b6c6062
91908282
98969898
95939798
8c8c9392
85868f8d
7c7c807f
9c9c898a
7d7a979a
504d5b58
5a5b5857
504e5758
62625657
6a676667
85847575
8480898a
84857d80
88888c90
88898a8a
9595908f
6c6c686a
8b8d7f7b
98989998
8c8e9594
7c7d8a89
6a6e7876
67656865
8a887271
8483908e
5d5d6f6d
484b5152
4f4e4a46
72756664
84817e7c
94978a89
7f7f9191
7c7a7372
97988f8f
8c8c9494
73727778
6d6c686b
8d8e7f7e
97979696
8d8d9695
7b7c898a
6c6e7874
68656768
888a7474
82868d90
5d5d6f6d
49485150
4c4d4948
75726364
80847d7f
97968b8a
7c7c8f91
7d7c7574
9897918e
898a9493
73717875
73737874
92918280
a0a1a29e
8c899598
726f7e7e
64666d69
605e6364
78776767
9391878a
7a788a8c
4a4a5f60
5c59484a
8f8d7679
9e9e9b9b
a0a2a2a2
7e7d9599
75747070
96978888
8f8c9696
635f6f71
72707477
9494827f
9f9ea0a0
8b8b9597
716e7e7e
63656b69
5d5f6464
79766365
92918a8a
76778b8d
4c4a605e
5b5c494c
908f767a
a2a19b9b
a2a2a5a1
807f9998
71747273
9894888a
8e8d9699
5f636e6e
7b7b8683
9e9b8d8d
a4a6a7a7
90919c9e
75758783
75737371
6a697373
67666261
96977a7e
9594a2a2
5d5b7472
74725f61
a2a28e8d
b0b3b2b1
a7a7afb0
89899c99
79767d7d
8c8b7e7f
93939393
71738585
7c7c8582
9e9d8a89
a8a6a8ab
8e909b9c
75798687
71717171
686a7474
67685e61
97957b7b
9393a3a5
5e5e7573
71715f5d
a09f8f8b
b3b0b2ae
a4a7acb0
89899a9d
78777d7c
8f8e8082
97969594
74708481
89899292
999c8f90
a2a2a5a4
9796a0a0
8686928f
80837e82
76798181
5d596464
8e8b6b6d
9c9ba5a3
6e6e7f7e
85857474
a4a49392
adadaead
a4a4abac
9597a19e
8888908e
918f8785
a4a79a9c
9192a2a3
88879594
99998f8e
a4a1a3a3
98999da0
86848f90
83838080
78768482
5a5c6462
8e8f6d6a
9d9ca3a4
6f6c8081
82837174
a4a19593
afadacad
a0a0adad
99989ea2
89889192
8e8f8585
a7a69a9c
9094a3a4
9090a2a4
88888989
94958d8b
98979693
8c8a9194
85838184
7d7c8285
5958696a
80806464
9b9c9ca0
7c7a8789
87847d81
9d9b8f8e
a7aba8a5
9da1a5a9
a4a6a6a3
9f9ba5a8
96989295
aaa89c9f
a4a2aead
8e8ca2a3
8b8c8a87
92948f8e
98979693
8b899394
81828584
7f7e8683
5a5c6a6b
81836462
9a9aa09d
7e7a898a
8585817e
9a998f8f
a7aaa6a7
9d9da8a7
a5a6a6a7
9d9ca4a7
97979491
a8a99e9e
a1a2abac
888ca6a7
706f7878
7c7d7171
92928b88
87899190
7b797c7c
7c7d7c7a
60606d6d
7c7d6364
9b9e9799
8b8b9694
82848a86
94948689
a4a4a2a3
93939e9c
a5a99e9f
a6a8abae
9d9b9d9b
94919495
9b979493
8a88a6a7
6d6d7776
7c7f6f70
9594888b
88899192
79797a7c
79797e7e
615f6e70
7e7c6463
9c9c9596
8d899896
82828a87
96948889
a3a3a5a5
96959e9b
a6a59fa1
a6a8acaa
9c9d9e9d
92949396
9a999697
7c7c9996
57576063
726f6163
8d8c817e
7c80888a
72757372
85817e7d
77768082
7b7a7070
98968c8e
93909c99
7e7d8788
92948381
a19fa5a2
86879191
9d9c9293
999b9fa1
93949494
73738583
89897375
7b7b9897
585b6364
72726363
8d8f7e82
7d808886
72767174
81857e7e
75787e7f
7c7d7073
97978e8f
90909d9d
7d7e8885
92938182
9fa0a4a4
86899391
9e9f9293
99999e9d
96969795
73768483
8b897371
6867817f
57565555
6d6d6662
7e7e7876
77747b7b
7779706e
8e8f8583
898d9292
77788182
85867c7a
8f90908f
76798683
89877a7d
999a9d9d
8686918f
8a8a898b
7f7d8584
8a887e80
5e627274
7b7d595b
68678081
57575657
6d6e6366
81807777
74757d7b
7a786e72
8d8d8382
8c8a9090
79767f7f
84867a7b
8e8e8f91
78758483
87877b7a
99989b99
8889918f
8b8a8988
80808283
8986827e
5e5e7374
7d7e5b5c
5e5e686a
5e5c5758
6d6b6b69
6b6c6a69
6e706b6b
7f7f7675
97968b8c
9a9b9d9a
74758a88
696c6967
7b7a7874
70717977
797a7173
928f8a8a
95939394
87878e90
66676c6d
7f7c696b
64647274
78795c5b
5f606969
5c5e5656
6a6a6b6c
6c6b6968
706e6d6b
7f807373
95978b8c
98999a9c
76748b8c
6a696665
7b7e7674
6f72797a
777b7172
8f92898b
91949493
86858f8f
64686a6d
80806c68
63667173
76775c5a
59575e5c
61655557
62636968
56575e5d
65655d5b
81837572
92918b8b
9b9a9a97
73738f8c
5b5d635f
716e6364
75767978
78797677
8f908382
9c9a9897
84849593
5d5e6565
716e5b5c
72747073
7a7b6c6b
55575e5d
63635555
64636a69
58565d5a
64665e5e
80847372
918f8c8a
999c9a99
76748e8e
5d5c6162
726f6566
76777876
7c7c7777
8d8e8385
9b9a9495
82839291
5c5a6667
7071595b
72717074
7b796d6a
55575b5a
625f595a
5d5b635f
55585a5a
64665e5e
787a6f6d
88877f80
8e8d8c8f
75718683
5f5e6466
6f6b6064
898a7d7d
99989595
95949897
91928d8a
7f808888
62636d6e
6a6a5d5e
7e7d7472
817f8180
58575b5b
5e5e595a
5d5c6160
57585b5b
62645c5c
797a7071
89867e7e
8e91908f
75718384
605e6665
6c6b6462
86877f7f
979b9195
92959a96
8e8f8a8b
7f838b89
63636d6b
6d6d5e60
7d7e7271
82838082
a0a19091
b1b3aaab
8e8c9f9e
61627270
474a5357
403f4542
69665053
99968589
9a979a9c
94949497
7e7f8a8b
73707678
64616a69
6d6d6164
706e7374
6b6a6e6b
6b6b6968
7d7e6f6f
8180807d
7f817d7b
9d9d9292
b1afa9a7
8a8ca29e
62627271
49465357
3f3e4244
66685050
99968988
9a999a9a
97939797
827f8e8c
74727578
61636b6c
6c6e6565
71717073
68696c6d
6b6b6a68
7f7c706f
81817d7d
80807d7b
97957576
b5b3a9ad
8b8e9d9d
615f6f71
36354b48
26282b2b
54543d3c
9d9a797d
a9a6a9a9
8c909a98
72748180
69686b6a
5b5c6666
6c6f5d5b
7c7a7c7c
65637174
5e5f5d5f
787a6769
80817a79
95938384
96967275
b2b6acac
8d8a9d9d
5f5d7072
35334a4b
2529292c
5553393a
9b9c7d7c
a9a5aba8
8e8c9896
70747f7d
696b686c
5b5e6366
6f6f5f5f
7d7d7c7a
64657373
615e605e
7a78696a
81817a7c
91948283
88866563
a9a7a4a3
807f918f
69676c6e
3a3c5655
22202b2b
4a4d3431
98957572
abababa9
8a8c9899
6b697b7b
66686662
65626868
6e726464
7e7b7e7c
58576c6c
5456504f
7d7f6a6a
7f7e7e7b
95978485
89856161
a8aba1a3
7e7c9092
66696c6b
3a3c5759
221e2a2a
4c4c3232
99997173
a7aaaaaa
8a8b9998
6c6d7c7c
68666265
6364696a
6e706362
7b7f7e7e
595a6f6f
56545151
7c7e6867
7d7f7c7b
97938183
80806b6d
9b9f9796
71728787
72726966
5c5e7273
31313e40
52523b39
88866e6e
9b9d9794
89899795
65627877
68666060
6a6e6f6d
6f6e6a66
75767775
50506565
51534848
7b7c6c6b
76757a7d
7d7e7472
807d6e6e
9f9f9895
706e8888
72746769
5c5d7672
302f3e3f
5451393b
8988706e
9c9b9696
898d9899
63637777
67695c60
6c6d6c6f
6c6c6969
74767678
4e4d6668
51544848
7e7b6b69
77787b79
807e7676
7d7c8185
8e8d8689
68677b7e
8486696b
87859593
4b4e6462
60604c4d
74726d69
86867877
8a8c918e
5d5f7376
6666575a
706f716e
63606767
60646561
4a495b5d
4f4f4445
7577686c
6a677475
5f5d605f
7c7d8582
8e8b888a
6b687a7e
83866868
84869494
4e4b6463
5e614c4f
73716d69
87877577
8d8a8f8f
615d7474
63665857
6f6f706f
62636666
62636363
4a485a5b
51504745
77766b68
6b687474
5e605c5c
7e7a9190
8581807f
6f72797d
92957676
a7aaa8ac
6e718a8a
6e6e6662
68656e6b
74746163
8c8c888b
64657b7b
6c68615e
78777576
56566767
4e4f4c4e
49495252
4c4d4b48
67685d60
5d5b6663
5450534f
7e7c9391
85827d7e
71727d7b
94957576
a8aaa9ac
706d8c8c
6f6b6566
64676b6f
76726465
8c8e8889
64657d79
6c6c5d61
78777476
53536766
504d4f50
4a4c5353
4b4c4948
69675d61
5a5b6365
54535252
84879795
7e7e7c7f
7c7e7e7d
94958082
b1b2a9a5
898ba1a2
7a797778
67677271
716f6363
8b8d8387
7c7e8a8a
7e7e7678
81808285
51556e6b
4d4d484a
5a5a5c59
53525457
5c5a5659
52555858
5e5f5352
88869794
807f807d
7e7e7d7a
94938180
b4b1a6a7
8a8ba09f
78767a77
68687171
6e71625f
8b8f8485
807f888a
7d7d787a
81828582
51556d6c
4a4c4948
585a595a
50515558
5b595659
54565659
5b5e5452
9c9c989c
84858a8d
8687817e
8f8e8786
aaa79899
9295a4a1
78797f7f
6b686e71
7876676a
908d8688
93939496
96939392
90929592
61657d7c
5e5f585a
75747372
5d5f6e6d
56585c5c
5a575655
78776564
9c9e989c
86868a8d
878a7f81
8e908886
aba99699
9696a4a4
7978817e
68697071
76796b6a
91908888
96969793
95939695
90909694
6261797c
61615a58
76737573
5d5f6c6c
5659585a
5b595456
78756464
b0ae9b9b
9290a09e
83838586
83878282
a09d8d8d
9293999b
73717b79
6a676464
82817172
898c8b8a
9799918f
a0a4a2a0
96959d9b
77798887
80817372
93929394
6e6e8586
5b5c6463
61625a59
8e8a7975
afb1999a
9491a09e
84858386
86847f7f
9f9f8d8d
93929a9c
6f6f7878
6a666565
84817472
8a8c878b
98979091
a0a39f9e
97959e9f
77798a86
80827676
95959392
6f718987
5a5b6260
64635b59
8b8a7575
adac9794
9899a4a3
7b7c8585
86837876
a2a49692
8a8a999a
5c5b6b6d
595a4b4e
89876e6d
86868d8d
8a8b8486
999c9995
9896989a
8c8a8f8e
96998e8c
a0a0a5a7
7371898a
66636a67
7477696c
a5a68e90
adac9796
9796a4a5
7c788784
86827976
a1a19595
8d8d9796
5d5c6b6b
59584b4d
86886e6d
88868e8f
8b8b8787
9a9c9997
96969798
8d8a8f90
96988f8e
9e9da3a7
6f6f8989
67666866
78756c6a
a6a78f90
9e9b8c88
a19fa3a3
77738e8c
83816f70
adad9d9e
8e90a0a1
56566d6f
47473e41
7e7e625e
84878686
83828484
8b898787
898c898b
93919190
9a999797
9395a09d
6b6e7f80
7372706f
8b8b8180
b4b49d9d
9f9c8888
a0a1a6a3
77778d8c
81817171
acad9c9f
8d8e9e9f
57576c6c
4a48413e
7f7e5f62
8487898a
83818284
898d8988
8c8c898b
9593908d
999c9794
93919e9e
6b6b7f81
7475706e
88878281
b5b3a0a1
85858082
94928f8c
75788788
8c8b7677
afb0a8a7
9895a7a8
5e627c7c
403e4246
66624c4b
81827677
787a827f
6b6e7172
75776b6d
8d8e8285
8d8d8b8b
8081898a
6a687674
888a7778
98969598
b0afa3a2
85847f82
94958c8f
76788687
8f8e7474
b0b2a8a8
9695a8a4
605e7a7d
3e3d4542
63624c4b
827f7779
7a7a8183
6e6f7474
76756e6b
8b8c8282
8a8e8f8c
7f808a8b
6b6b7272
878b7877
98979698
afb1a4a4
a5c30114
20340c82
00003eb8
3eb80000
d1003333
b9ffe148
00000000
e33f4000
fe800280
10001000
aa80a680
9480f680
64806080
2e808880
a2808480
12800880
4680d280
0c80ba80
446c2140
00000000
00000000
6a6b6164
91917e7f
96999897
92929698
8d8e9295
85838c90
807d8082
9d9e8c8c
7a7a999a
514d5958
5d5c5858
50505857
63615959
69676669
84857373
80838b8a
85847d7e
898c8d8d
88878889
94958f92
69696364
8f8f8180
99979996
92939699
8e8e9693
8783908f
7c7d7e82
9d9d8889
7d7c9a97
504e575a
5b5d5456
4e4e5655
5f615858
696b6568
85887476
84848a8a
85848080
8b888c8f
8b888a88
96948e90
6d696c69
8d8a7b7d
979b989a
8b8e9593
7c7c8a8a
6d6c7675
66676568
88887473
86868e8f
5a5c6d6d
49495050
4c4f484a
75726466
84817f7c
94978d8a
7c7c8d8d
7d7c7273
9997908f
8c8b9796
71717775
6a6b6968
8a8a7f7c
999b9999
8e8f9494
7b798a89
6b6c7675
67686868
8a877471
84848d8d
5c5b6b6e
47495253
504f4746
74766262
84817f7d
94958d8d
7d7f8e8e
7c7a7474
98978e90
8d899497
70707577
71717775
9094827f
9d9da2a0
8a889597
6e707e80
63656c6b
605f6361
79796664
94908787
77768d8d
4b496060
5b5b4b49
8c907679
9ea19c9d
a0a0a5a4
7d819597
73737072
97948787
8b8b989a
6360726e
6f717677
91918282
a1a1a0a2
898c9796
726e7e80
6765696a
5f5e6360
79776665
90908a8a
79768a8a
484b605f
5b594c4b
8f8c7978
9e9e9f9b
a0a3a4a2
817d9696
75717271
9594888a
8c8c9696
5f617270
7e7b8283
9c9e898c
a8a7a8ab
8e8e9b9d
76798384
72737575
6a677371
65645f62
97987a7d
9294a4a5
5d5d7375
7372605e
a3a38f8d
b3b2b1b1
a4a3afae
8589999d
79777c7c
8e8f8082
96949495
74708485
7e7c8283
9e9c8c8c
a7a6a9a9
8f909e9d
79788484
75747175
69677472
68646262
97997a7a
9192a2a1
5e5b7374
74746160
a3a38f8b
b3b2afaf
a6a6acae
85879c9b
77777d79
8f8d8081
93949596
72708583
87889696
9a9d8e8d
a1a1a2a3
97979d9d
8582928e
81848180
78788083
5d5c6164
8b8c6a6d
999ca6a7
6e6d807f
81857072
a3a19593
afaeb0b0
a1a4adab
9595a09e
898a9292
8f928888
a3a69a9a
9293a2a3
86869393
9c9c8f8f
a1a1a5a2
98969c9d
86838f90
8480817f
75778482
5d5c6465
8c8e6b6c
9b9da3a6
6c6b7f7d
84817173
a0a29392
aeb1adad
a1a4adad
9698a1a1
8787908f
92928587
a6a59b9c
9493a0a1
8c8fa2a4
888b8887
93928f8b
9a969795
88899491
85828384
7c7b8584
58596b69
83846463
9d9a9ea0
7b7c888a
8686817f
9d9a8f8f
aaa7a7a5
9ea0a9a5
a4a4a7a5
9e9ca4a4
97989592
a9a99c9e
a0a1aeac
8d8ca1a2
8c8b868a
95918d8f
97969795
888a9193
81858284
7c7c8483
5a586768
82836063
9d9ca09e
7d7a8889
8786807d
9c9a8d8e
ababa8a5
9da1a8a6
a5a4a4a3
9f9ea6a8
97999394
a6a89f9b
a0a2adac
8b88a8a6
6d707576
7f7c7070
94958987
85859092
7b797d7d
797b7b7b
6260706e
7a7b6466
9c9f9696
8d899695
83868787
95978989
a4a2a2a1
97979e9c
a6a89e9f
a8a6aaad
9a9b9b9b
91929493
9b999697
8988a6a8
6c6c7675
7e806f71
92968b87
87879190
7a79797b
7d797e7b
61636f6f
7d7e6262
9d9c9598
8a8d9797
84848a88
98988688
a1a5a2a4
95949f9f
a6a9a1a0
a4a4abaa
9e9b9b9b
94949396
98979797
787a9699
585b6263
736f6062
8c8f8180
7c7c8687
75767073
85857e7a
78758281
7a7b7171
989a8b8b
93929b9d
7d7e8589
93958283
9fa0a6a2
8a879592
9f9b9394
9a9c9d9f
94959496
77768283
8a8a7173
7c7b9896
58586160
736f5f5f
8f8d7f82
7f7f8988
76757373
81857e7a
75768080
7a7b7072
96978f8f
92909c9c
7c7d8987
92938083
a09ea4a6
8a879591
9e9d9193
9999a1a1
97959696
74748484
8c8a7175
6668807d
58565856
6e6e6366
817f7679
78747f7e
78786f72
908d8686
898a8f8f
79777e81
88847a7b
8d8d918f
76798286
89887d7c
9b9b999d
8885908f
8e8a8889
807f8485
88867f7e
62617573
7a7a5859
6a678180
54555557
6f706364
807e7779
76777b7d
7678716f
8d8f8583
8d8b9092
7a768181
85857d7a
8e8d918f
78758384
8b897b79
9b989c9a
8889918f
8e8e898a
7d7f8482
8a887f7f
5e5f7273
7d7b585c
5e5d6b6a
5c5d5656
696a6b6c
6868696c
6e706d6a
82827573
93948c8e
99999d9d
7673888b
696c6569
7b7d7778
6e727879
7b796f71
92928887
92959495
84878e8e
67646c6d
7d806969
66657572
75775c5a
5d5f6b69
5d605858
6d696a68
6968696c
6e6c6b6b
817e7774
96948c8a
9a9a999a
74758a8c
6b6c6566
7c7e7478
726e7879
787a6f72
928f8889
92959492
8786918d
65646c6b
7d7d6b6c
63637271
7875595d
57595c5b
63645556
64626c68
55585a5c
64655d5b
80817374
908f8a8c
9b9c9b99
77738d8f
5d5c5f60
71726566
75747876
7c787779
908e8485
9a9b9798
81839493
5d5b6564
6e715a5c
74737473
7b776d6a
57595c5b
61655658
63656c68
58565d5b
64675a5e
83807573
91918c8b
999c9798
76748d8f
5c5c6362
72726763
75747976
79797575
8e8e8482
9b9a9497
84829593
5a5d6565
6f6f5c5d
74737272
78786d6d
55595a59
5e5e5758
5f5f6261
57565759
63655d5e
7a7a706f
85857f7d
8e8d8e8e
73728485
5d5d6564
6d6c6360
86897c80
979b9294
92959a9a
908e8a8d
8282898a
66636b6d
6a6b5f5f
7b7b7170
837f7f81
58555a59
5e5e5656
5e5b6163
55565958
63645a5d
7b7b6e71
89867d7d
8f91908e
73748686
615e6764
6e6d6161
89877d7e
979b9494
92949a97
92918d8c
83808c89
62636d6b
6c6a5e5c
7d7d7272
8380817e
9ea19491
b3b1abaa
8c8aa1a1
605f7372
464a5553
3d3e4642
69685051
97988788
9a999c9c
96969495
827f8c8c
70737975
6063696d
6b6b6562
72707070
68686c6d
6b6b6869
7c807170
81817f80
7f7d7c7d
9fa09294
b1b3aaa8
8a8ea29f
5e607171
4a4a5553
40404646
68655254
95988987
97999b9e
97949596
7e808d8e
72737777
61616b6b
6e6a6162
6e707170
696c6c6b
6a6c6969
7f7f7070
84827d7e
7d807a79
95967272
b4b4acad
8a8da09d
5e5e7072
3235484c
28282b2b
56533b3a
9c9b7c7a
a9a9aaa8
8d8e989a
73707d7d
6b6a6b68
5f5d6467
6b6f5f5c
7b7d7a7b
66647371
5f605c60
7c7b6a67
83817979
94958284
97977672
b2b5acaa
8c8b9ea0
60607071
3335484c
25252b29
54543b39
9b997c79
a9a6a9aa
908e9998
7272817e
6b6a6c6a
5d5c6567
6c6b5e5c
7a7c7e7e
64637173
5e615e5f
7b7a6767
81817b79
94928284
88896462
aba8a1a3
7e7f8f8f
66686f6e
3b3c5759
20222b2a
4a4b3431
96957274
a7abaaab
8d8a9b99
6b6a7a79
65696662
64656866
72706562
7f7e7c7d
58596d70
5557514d
7d7e6669
807f7b7a
96968583
88886562
aba7a4a4
7e7c928f
69656b6b
3d3d5555
1f1f272a
4d4c3130
99977273
aaa9a7a7
8c8c9a98
696b797b
67656366
62646969
72716162
7e7e7d7d
59586d6e
5757504e
7f7c6669
81817a7a
97978583
7c7c6a6b
9b9d9895
6e708686
72726669
5e5f7574
2e303f41
53513b3b
8689706d
9a9a9394
8b8d9695
61657775
69666060
6c6c6d6e
6d6e6a69
75727478
4d4f6468
54524a47
7f7e696d
78787b7c
7d7c7272
7e7c6d6b
9d9b9595
6f6e8889
76746868
5b5e7472
3030413f
50503b39
88896e70
9a9c9694
8b8b9997
65617875
69665c60
6b6c6f70
6b6b6766
74737875
514e6868
50504a49
7e7f696b
7776797b
7e7e7273
7e7e8485
8e8e8a89
6a697e7b
83876c69
87849595
4f4d6265
5d5e4f4b
71756a6c
84857776
898a8f92
605e7773
64675a5a
716e7272
63636866
61616161
4b485d5e
4f504548
77756a68
69687575
61605f5e
7c7c8581
8e8e8a86
67687c7a
8786696a
88849695
4c4f6665
61604e4e
73756a6d
84887679
8d8c8e8f
615f7474
6764575b
72706f71
60616665
63636365
47485e5d
4e4f4448
74766968
69697572
5f61605f
7a7d9391
8285807d
7071797c
95927677
a7a9aaac
6e708c8a
6e6e6466
68646e6b
75726161
8e8a8988
65647d7b
6b695f60
79777374
54536665
504e4d4f
4c485355
4c4e4747
65666060
5d596767
50524f4f
7a7e9392
8183807e
71727b7c
95917475
a8a9abab
6d71888b
6b6b6664
66676e6e
75756161
8e8e8987
68677b79
6b6b6060
75777773
56576765
514d4e4e
4c4c5455
4b4d4b4b
67695e5e
5d5b6663
50505152
86889395
82817f7d
7c7d7e7c
93948280
b0b2a5a8
898ba3a3
7877797a
65647273
6f6e6061
8e8d8583
7d7d8787
7e7e7978
83818583
55556b6b
4a4c4949
5a595958
524f5556
5a585857
55565958
5c5f5352
84849397
827e7c7d
7c7c7e7b
93967e7e
b2b1a5a6
8989a0a1
7a767877
67657271
6e705f5f
8b8b8583
7d7c878a
7e7b767a
80838381
51556b6c
4e4c464a
595a585b
4f515555
5a585a5a
56555757
5f5f5252
9a9b989a
84878e8b
8a87817e
918e8687
a7ab9897
9292a2a0
7b78807e
6c6c7171
76756768
8d918689
94939397
94969593
8f919392
62647b79
5f605b57
75727471
5e606c70
59575959
5b5a5453
74786366
9a9e989b
87858c8c
89868281
92908788
a7a79998
9496a4a3
78797d7e
696c6f6f
79756868
908d8988
93949497
97939493
918f9594
64617c7b
5e605758
76767471
605e706f
58555a59
5a5a5755
77776666
b1ad9b9c
90919f9e
83858283
86878382
9f9d8d8b
92929a99
73707b7b
6a696465
83837070
88888b87
989b918d
a1a09fa2
99999c9e
79768787
817f7372
95969593
6f6f8586
5a596062
61635a57
8b8c7976
adad999b
92949d9e
84838684
8387837f
a09d8b8c
9393989b
7173787a
696a6662
85817374
8c8a878a
9b978d8e
a2a2a19e
97999e9c
7a788a86
807f7672
96929396
6e6f8787
595a6261
62605a58
8e8c7977
adac9394
9797a3a6
787a8785
83857778
a1a19295
8c8a9797
5d5e6f6e
58584b4a
86896c6e
85878f8c
8b8a8583
9d9d9999
94969998
8d8b8e8e
96968d8e
9ea1a5a6
726f8b8c
6463666a
78786d6c
a8a88d8f
aeaf9597
9995a3a4
7c7b8384
85827678
a2a39595
8d899996
5b5d6d6f
57594d4e
87866d6f
88868e8b
8a8d8383
9d9d9896
9494999b
8d89918e
97968d8e
9f9fa4a3
73728b8a
64676668
74746b6d
a7a78f8e
9e9c8b89
9f9da3a5
74778c8e
85847171
aeaf9c9e
908c9f9f
55566b6e
48483f42
7e7f5e62
88848789
80808382
8a8c8988
8d8a8b89
93929090
9b9b9595
92929fa0
6c6c817d
76766e6d
898b817f
b3b2a0a0
9e9e8989
9f9fa2a5
76768c8e
84837270
afaf9f9d
908c9fa0
55556b6e
48473e42
7b7b5e5f
86888786
83828181
8d898688
8c8d898c
95958d8f
999a9696
91949e9e
6d6e817e
72746d6f
8987807f
b4b1a09f
82848081
93958e8d
77788987
8b8e7578
b0b3a6a8
9598a7a4
5f617d7b
3e414443
64634b4a
80837a7a
777a8080
6b6e7573
78776d6e
8b8b8585
8c8e8f8d
7f818b88
6b687576
8a8a7779
95969795
afb2a2a1
8386827f
94918e8c
77778986
8f8b7574
b3b2a4a5
9895a5a8
615f7a7d
3d3e4246
64644c4b
83807a76
78788282
6c6e7373
76776e6f
8d8d8481
8b8a8d8b
82818a8b
696b7275
8b8b7977
97979597
aeaea3a3
