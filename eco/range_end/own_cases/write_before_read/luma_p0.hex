a5c30114
c0c010a1
00004000
40000000
75090000
9b01c000
00000000
3fb94000
80000240
10001000
d480a680
da804080
da807080
ba802c80
d2805880
5a806680
9c804480
30807a80
a726cc40
0000fe80
00000000
9793abae
53547275
58565351
60636260
7e7e6b6a
88868485
6b6b7879
53545859
68695858
8d8f7777
98999392
a7a79c9d
8582a2a3
55576968
706f6565
76767f7d
4d4f6064
74765453
b5b79c9d
a9a8bcbb
9494afab
53537374
5a595251
63606260
7c7c6d6d
85858481
6b6f7b78
51545b5b
66665454
8c8c7978
99989092
a9a99c9f
8286a4a2
57556665
6e716162
77778081
4b4c6062
78775355
b7b4a09f
a8a9bcbb
9594aead
5e5f797b
6e6f6465
6767797a
6b6b6564
7e7f7979
83838488
6f6d7777
6e706c6c
76746a69
9091817d
a4a7a4a0
73719a9a
4a4a5659
76736463
7b788684
64626d70
7b7b6a68
8e8f8a89
94929797
9594adac
5f5f797b
6e706263
6b6b7b77
696a6564
807f7778
807f8584
6e6e7675
706e6a6d
73756a6c
9191807e
a7a6a2a2
7371999d
4a4b5658
76746662
787c8583
62627170
78776969
92928689
93909b9a
8e8ca1a2
65657e7c
797c716f
72738484
74777172
83828184
9c99918f
95949ea0
77758989
59575e5e
77766462
87898586
5c5c7d7b
45434749
7f806a6a
83849495
6a6c7e7b
62656a6b
67686264
74747573
8a8ba1a1
64667c7c
787c7072
74748685
77757473
81828183
9b9b9293
9898a2a1
73778a89
565a605e
77776462
87878888
585b7f7e
47434547
7c7e6867
84879594
6a6c7d7a
65636867
65676161
73747573
898a9495
72748988
77757573
797d8482
79797b78
918e8385
bab9a8a6
b2b1c2c2
83809c9e
66676b6b
807f7575
807d8886
65677978
5b59585c
8d8d7273
a7a3aaab
7e7d9a9c
55546c6c
595a5250
70716e6f
888b9495
73728888
75777374
7b7d8381
76787878
8f8d8687
b8b7a9a9
b3b0bec0
84829f9c
67646d6c
82817475
80818585
65687778
59585959
918f7473
a6a6aaa9
7e7b9999
58566f6c
57595352
73746f71
7f7f8182
7e808a8d
75777878
81847d7b
7e808080
8a8c7f83
b7b8a6a5
aeaebebd
8d8ca1a0
83838080
9395918d
74718182
6c6c6a67
6b6b6a6a
93917879
adadaead
7a7aa0a0
4e4b6664
6b685452
96968e91
81838082
7c7d8c8c
76767979
85847d7e
7d7c8383
8e8a837f
b9b5a8a8
b0b1bfbd
90909fa0
86838482
96958f8f
74748184
6e6e6768
6c6c6b6d
8f917a78
adadafad
797ca19e
4a4b6865
6c695054
95978e91
86857575
97969495
827f8585
928f8488
7d7d8685
8f918280
b5b7aaaa
a9aab5b7
98999d9f
a3a39794
b7b9afb3
8586a2a2
80837574
86868481
97998787
b3b4afac
8985a9a8
53536f6e
7777595a
b4b3a6aa
86857274
93949596
83838385
908f8585
7c7d8889
8f8e827f
b3b6acaa
aaa9b7b9
9b9b9e9e
a5a49698
b8b9b0b3
84879e9e
82807675
86878483
99978888
b2b6afad
8885a8aa
4f536d6c
767a5857
b2b2a9a8
8a887474
a5a59598
9c9c9696
9f9f9a9d
86869093
8e928386
b4b4aba8
aaa9b6b3
9d9fa6a2
97999392
bbbca8aa
9493acad
86877f7e
92958989
979b8d8c
a6a39d9e
87879999
605e7172
87836363
b9b6adad
88887174
a2a49694
9a9d9495
9e9e9a99
82839092
8e8f8584
b1b0a9ab
acacb7b7
9c9ca4a4
96979493
bfbfa9ab
9493acae
86877d7c
96958b88
9b998c8b
a2a69d9a
8688999b
60607071
87836366
b9b7aeab
94908182
a4a49999
a5a59ea1
9d9ea5a4
80838c8c
8f8f8682
a7a9a0a3
a6a6a9ac
999aa5a6
8f8c928f
b6b39fa2
a4a4b0b0
9e9e9696
a8a69c9b
a2a09f9d
93929093
84848b8c
79797a7b
90937c7f
9d99a09c
91928283
a5a79598
a5a59ea1
9e9ca4a4
82808c8f
8d8d8383
a6a9a2a3
a6a3aba9
9c9ba7a6
8c8e9191
b6b3a0a0
a1a2b1b0
9e9e9595
a4a79c9a
9f9e9b9c
94929294
86848a89
79757b7d
93917c80
9c9d9f9d
99989f9d
a1a39995
aaa7acaf
8e8ca19f
7e7e8285
90928386
99989d9c
96949d99
98959ea2
89899493
9ea09292
9b9fa09d
a3a19a98
a6a3a2a4
9c9d9fa0
83818d8b
7c807e7e
81817878
8f918487
84838b89
97999c9e
a1a49895
a7a7adab
8e8a9e9e
7d7c8584
8e8e8683
9a979d9c
9394999b
9795a19e
88889391
a1a09290
9e9ca19e
a2a3999a
a7a7a2a0
9c9da0a0
8582898b
7f7c7b7c
7f807b78
93938884
8183878a
a09fb5b5
a6a39c9e
a8a6b6b4
817f9797
82807d7e
86837f81
7d7b8081
85847d7e
a2a09c99
8e92a1a1
93938e8e
93929190
aaac9698
b6b4b8b7
a4a3b1b2
89889b9d
797c8182
85857e7f
8c8c8a8e
7e7c8382
a29fb6b6
a3a69c9b
a6a9b7b6
83829595
7f7e7c7f
84838381
7d7b8183
85827f7d
a0a1999a
928e9fa1
92949090
94949092
abac9796
b6b6b5b8
a2a6aeb0
8988999d
7c7a8282
85867e7f
8a8b8e8a
7a7a8382
a3a2adb0
b4b0a3a5
b3b4c1be
8d8e999b
8f8e8b8b
7b7e8385
6d6f6e71
86887576
b0ae9fa1
9699aaaa
8d8f8689
8e8f8e8e
a5a69391
b4b3b7bb
9191a9a6
95939b9a
86869494
70717c7a
6e6d7171
8d8d7778
a2a2b0b0
b4b0a7a4
b0b2c1bd
8c8f9c9b
908d8f8d
7d7a8585
6d6f6e71
898a7574
afafa2a0
9697a9ab
8e8c8888
92918d8e
a3a69094
b1b2b7b9
9295a6a8
9692999a
83869798
73707c7d
716e6f6d
8d8d7979
8d8f9094
acac9794
bbbfbbbb
9495a3a7
88858c89
6c6d7976
6d6d6462
99987778
bcbba8a9
999aadab
8f908484
91959496
9b9a8e8f
b2b1b3b3
9697a9aa
a3a49c9d
9896a7a5
77768a87
716f7473
a2a0878a
8e8d9490
abad9796
bdbfbdbb
9797a7a7
8685898c
6c6e7879
6e6b6561
9698797a
bdbeaaa8
9b9aadaa
8f908483
91939393
9c9b8d8e
b3b2b6b4
9693a9a9
a2a19d9e
9797a8a9
76778789
70727271
a29e8b8b
7b7b7072
9e9f8280
c0c0afb3
9291abaa
797a7e7f
74737776
7a7d7073
9f9c8583
babea2a1
a3a0a8a8
8f928480
999a9797
92909290
9c9e9c9d
88889998
a9a89492
b8b9b9b9
8889a6a2
6f6e7374
a3a28584
79787070
9c9c827f
bfbfb0b3
9492aaa9
77797f80
74737477
7d7c716f
9d9d8484
bbbea3a5
9f9fa8ac
8e8e8282
9d9b9395
93909090
9d9ea09d
89879697
a8a79093
b7b9b9bb
868aa6a6
6d6f7070
9fa38787
6c696766
8d8c706e
b6b7a3a6
8380a29f
64656b6b
7c7d7676
83858280
97968785
b3b5989a
9d9ca3a1
878b7f80
91908989
8281888b
8b8e8485
98979899
b5b4a3a3
c8c6c6c4
aaaabdbd
85869895
9da08d8e
6b6b6363
8a8d6d6e
b5b5a6a3
8484a2a2
67656b6b
7c7f7376
8385827f
9a998786
b4b59b99
9f9ea0a2
89897c7c
93918b87
81818b8c
8c8b8588
9a989b9a
b5b6a2a2
c7c5c6c2
aeaebebe
87899796
9d9d918d
7c7c6e71
84847678
9496888c
84879291
79777977
8f8c8788
83858c8b
878b7c7c
aeaf9491
a1a4a5a6
8284827e
92927f7b
8b8b9094
87878382
99999694
b7b7a7a6
cacbc4c3
bebec6c6
8b8da7a8
8a887f7e
79786e6f
83837575
98968b8c
87839192
797a7a78
8b8b8484
84828b89
8887807f
b0ad9194
a1a3a7a7
84838082
92927d7d
8a889390
86868484
99989296
b7b9a6a4
c7c7c5c2
bdbfc4c6
898ca5a8
87897f80
89867777
83838985
7d7e7978
8d8b8484
88888889
979a8f8d
8a8c9292
7f7e7e7e
9798817f
9a999597
83818784
89897877
94919895
87858686
a2a29696
aeafa8a4
b1b1b1b0
b7b8afaf
8f92abab
8382817f
87887875
87868987
7c7a777b
8e8f8786
87898888
9a988c8d
8c8a9292
80817c7d
96958282
9a979695
82818687
888b7977
94929795
87858686
9f9e9599
b0aea7a4
aeaeafb1
b7b6afb3
9091a9a9
84848082
a5c30114
a07a2041
00004000
40000000
81000000
34000000
00000000
3d120000
80000000
10001000
9a80fa80
e0801280
7c80f080
d4804a80
a0803480
8080e280
c480fa80
06808880
5eca8640
00000000
00000000
6c6b6463
99977a7a
c2c3b2b0
a1a1b9b6
83828585
8e8b8283
8f918888
989c8784
b6baa4a4
9394a8a6
908e8a88
b7b8aaa9
9b9bbdbb
7d7d8989
8f8c8789
99969a98
a3a1a5a4
9799a4a5
95969293
c2c2aeaf
6c6c6163
989a7c7a
c3c5aeae
a4a0b6b9
83838784
8d8a8285
908f8a89
9b9c8586
b6baa3a4
9292a9a6
91908886
b7b8aaaa
9d9bbebb
7c7b8888
908d888b
96999799
a2a0a4a4
969aa4a7
94969696
bfc2b0ad
5b595052
7f7f6768
a1a58d8e
9ea0a9a9
7a7a8786
8f908285
8d8e9292
85877e7a
a4a28c8e
8d8e9b99
74747f7b
92918583
84829496
83817b7e
95939493
86889290
91908989
9292979a
8d8f918e
b6b6a8a4
59575254
7f826968
a4a18f8f
a1a0aba7
7a7b8584
92918483
8d8f8e91
89887c7e
a4a18b8b
8f8e9c9d
73747e7e
92938385
81819496
83807e7e
93949294
85868f8f
91918c8d
8f929998
90909092
b6b3a6a7
5c595959
65665e5e
76736366
9191868a
78758584
9391837f
9f9ca0a0
908e928e
9494898a
8a899291
63647675
5f615e61
605f6361
82857171
9594999b
77798f8d
7272706f
94928a88
88879897
a3a29696
595b5958
63655e60
76736563
91918788
76758384
8f92837f
9ca0a29f
8e90928f
94968a89
8b8b9191
67667577
625f6061
61626463
85847574
95959797
77768f8c
6f706e6f
9693888c
888b9897
a29f9498
6664716d
59596364
696a5a58
94928887
7e808e90
90918787
a8a7aaa8
9a98a4a6
8c8e9491
86858687
7471807e
5050605e
53544a4a
7f7f7171
92929393
82839a9a
67666f72
918d7e7e
88849292
8e8d898a
66686d6d
56596261
6969585a
92918885
7d7d8d8f
92908587
a7aba9ab
9898a3a6
8b8b9194
88888584
72727d81
4e4f5d5f
5353484c
82817072
91909190
8083989b
65687070
8f8e807d
86889593
8c8d8889
78758280
63617574
6e71696a
8a8d8684
7d7e8e8b
82807c78
acaea09f
a4a4b4b1
86879a9b
90908482
84849390
494d5f5f
5b5b4543
7c7c7677
868a8785
8285989a
6d6f7777
9e9c888b
9292a4a2
77768181
75747f7e
60607271
6f6f6966
898a8684
7e7c8c8f
8180787b
aaaea0a1
a5a5b3b0
87889797
8f918383
84839394
4c4b635f
5a5b4447
7f7e7474
87878788
82849897
6c6d7575
9d9f888a
9093a3a2
75748182
77778280
6e6e7c7b
8a8b7d80
9e9f9d9d
9092a0a0
87858385
aba79c99
a0a3b1ae
83849694
9d9e8a89
979aa7a4
666a7377
7d806965
87888c8c
888c8285
8d8d9898
827f8380
a4a49194
999aa4a5
67678282
79768180
706d797b
8a8c7c7c
9e9e9b9b
918fa0a0
88848385
a9a9999c
a3a4aeb2
81809395
9c9b8b87
9a9ba3a6
66687374
817f6767
888b8e8d
89888482
90919999
8182837f
a0a19291
9a96a2a4
65658280
7c7e7f7f
7b7a8383
8f8f8a8b
9b9d9c9b
9c9da2a2
84838e8f
9c9b8d8b
9693a3a1
83848b8f
a5a49696
9a98a7a5
817f7f7e
9a9b8788
94939b98
92948b8a
93959898
98958789
b5b8acaa
9d9cb0af
58567e7c
7e7e8180
7e7d8684
908d8a87
9d9b9b9c
9a99a3a1
84838e8c
99998b8d
9497a1a4
81858c8f
a7a59496
9c9ba6a8
7f807f7e
9a9b8486
93969c9c
93938c8b
95929699
99958788
b9b8a8a8
9d9fb2b3
575a7c7e
716f7978
7d7b7c7c
95948b8e
abada2a6
b7b9bbbb
9a99a4a6
9c9d9295
9391a0a4
86898e8f
a6a69ca0
9595a2a0
999c898a
b4b4a7a8
9e9ba6a6
9b9e9093
94949599
a0a18e8f
b5b6b1b1
9595abac
57557474
72727778
7b7c7b7b
95918f8b
acaca5a5
b7b6bbb8
9b97a7a6
9c9e9496
9193a1a0
87888f8f
a3a59d9c
9598a1a1
9c9a8b8d
b8b4a5a5
9c9ba9aa
9a9c9294
93959999
a19d8b8c
b8b8b0af
9795aeaf
57567574
7676888a
76747373
878a8284
a6a69697
bebdb9b6
a5a5b1b1
9393999d
85879492
8c8d8d8b
9c9ca4a7
8383928f
8f927b7c
b1b0a5a4
9b9ca29f
9d9f9494
8f8e9091
9b9f8a8a
b5b4acae
9794acad
5e5d7c7c
777a8a8b
75767472
878b8581
a9a5979a
bcbab6b9
a7a8b5b3
9394999c
87839395
8e8f8b8e
9c9fa3a5
7f809292
91927c7e
afafa5a1
9c9d9fa1
9f9d9597
8d8e9192
9f9e8b89
b3b3afaf
9697afad
605e7978
7d809393
787a7a77
817f7c7c
a7a9908e
bcc0b7b3
b2b3b5b6
9797a3a2
84808b8a
98999490
a09ea8ab
7979908c
87877372
aaaa9d9b
97979d9f
89898889
82827d7c
8f928686
9e9d9e9d
8a8ba1a1
65657c7c
80809494
7a7b7876
7e7e7a7b
a8a9908f
c0bcb6b6
b3b3b8b7
9793a3a3
84838a8b
9a9a9493
9da0a9ab
7a7a8e8c
87867572
abab9a9e
9798a09e
89898a88
8180797b
92918888
9c9e9d9e
8b8da29f
6564807c
8d8f9c9b
81808684
70747073
9f9b7e81
aaa89fa3
b1afa9a7
80819ca0
6f6d6e70
a6a79192
a2a4b9b7
7576888b
80807375
95938f8d
92929290
85868688
7f82797a
7f7e7e81
86868384
8a899295
75758789
8e8d9e9b
81818488
73727073
9f9e7e7d
a9aba2a2
b1aea9aa
7d819e9c
6e6e6f6d
aaa79193
a4a1b7b5
78758c8b
83807473
93928b8f
90929491
86828989
82837b7c
7c7c807f
87878484
8a8a9593
71758889
8b8a8f90
94959896
72737e7d
95957978
9093908f
99998e8e
76769191
70726b6a
a8a59596
9895aaaa
7e808488
88898481
9799908d
98989a9d
81838785
8c8c8283
716e7f80
6f6d6f6c
7f808380
7f7c8a8a
8c8e8d91
93929596
706f7d7d
94957979
93938f90
999a8d90
74739091
70706b68
a8a89393
9595aaac
817d8884
8b898185
99988f8e
9a9b9b9e
84808789
888a8381
71708181
6e6c6d6b
83818083
7f7f8d8c
8d8d8e8d
95949897
7d7d7f81
96968485
84858a8c
8a887e7f
6f728285
6f6f6766
a29f8f8f
8e92a4a4
7f7e7e7a
94928785
9b9a9290
a09f9b9d
92929190
908e9191
6669797a
68656163
84857575
97939593
8e8b8e8a
92959797
7d7d827f
95938483
85878c88
88887f7d
73718284
706e6965
a0a28e90
9292a0a4
80817a7b
96938687
9b9e9191
9d9e9c9e
93939092
8e909292
67697c7a
66656363
84857175
94939396
92918888
a09d9c9b
898d9093
95958a8c
7d808484
74747071
77767070
7d7b7474
8f8f8185
97969795
908d8886
9d9a8c8d
a6a79598
a9a9a2a3
95969396
93969493
80818d8e
75737878
8c8a7173
a6a69598
93928b8b
9e9e9a9a
898c9394
91928a8d
807d8585
73766f6e
7774706f
7b7b7773
8e918582
96989896
908f888a
9a9e8e8b
a8a89694
a9a6a1a3
92959495
95939191
827f8c8b
74747876
8c887272
a4a69496
a4a49393
9e9ea7a3
90919797
96959291
88889291
6e6e7779
76796a6a
787a7a7c
83847470
a6a99798
9d9f9e9f
a2a39696
a1a19c9c
9a989394
89888888
97978d8c
a8a6a7a5
93919c9e
93938184
a6a89597
a5a39696
9fa2a6a5
8d8d9795
93939495
898a8e8e
6f6d7777
777a6a6a
79797a7d
82807473
a7a99997
a09e9d9d
a1a39997
9fa29899
99989793
8b888888
99968c8b
a6a9a5a5
90909d9f
92918185
a6a59897
a6a89390
aaadafb0
888b999b
91938c8e
8b899294
67677574
76775f5e
77747d7a
78796568
b9b79c98
b2b4b6b7
a6a5adad
8d8b9692
8b8c8a87
7e7d8384
9da18585
d0d0bec0
b2b3c7c9
98969f9d
a2a39797
a8a69094
aaadb1af
8a8b9a99
92908f90
87899090
67687775
7377605f
74747c7c
787a6867
b5b6999a
b1b5b9b8
a6a2adac
8a8c9693
8c8d8a8a
7d7f8182
9e9f8787
d0cdbec0
b5b6cac9
99969d9b
a1a39599
afb19da1
a0a3b4b3
75758789
8c8e8483
8d8c9295
7172817e
75776c6c
676a7577
6a685957
a6a78b8c
a3a3abad
9497a1a0
84858f90
7a7a8488
6f6f7878
8e8e7977
cbc8afb1
c8c6d1d0
a1a2b4b3
a6a39e9b
b2af9d9d
a4a0b6b4
76778987
8c8e8585
8b8a9496
71758081
76756b6a
68667476
67695957
a5a5898d
a5a6aaae
9896a1a3
81839393
7d7d8785
716e7b7c
8d907a78
cbc9b2b2
c7c4d1d2
a1a0b3b4
a4a79f9e
a8a8a8a7
9593a4a5
6d6e7979
8c8f7b7b
8b8b9192
84868787
82827f80
61616e6e
6f715c58
a19f8d8e
9fa0a9a7
8b8b9a9c
7b778885
83838285
7e7e8c8b
827f7f7d
a0a19191
b0b3adb1
a29fb0b0
b3b4a6a7
a7a8a4a8
9492a2a1
706c7b78
8b8e7e7d
878b9393
83868888
7e827f80
61656f6f
6e715c5c
a2a18b8d
9e9da6aa
89879c9d
7a7a8587
82838584
7e7f8989
7e807b7f
a2a2928f
b1b3adae
9fa0b1b1
b2b2a3a3
adaabbba
87849497
74717173
91957f80
97949a98
9b9a9b9c
89879494
67687674
6c695b5a
999a8386
9995a4a1
81839391
7d7e8786
8a88888c
82849193
6d6f7e7b
6c6a6d6b
8385797a
8e909292
abab9498
acabbabc
87869395
70707370
9292817e
9498999a
9c9b9c99
8b8b9393
64667877
69685b5c
999c8486
9996a2a2
82819192
7d7b8786
8a87898b
85819291
6c6d7a7a
696c6c6d
87867b7a
8f8d9192
acac9596
9696b6b8
7b7e7e7c
8a88807e
a1a39194
a09fa0a4
a09f9e9f
8f8d9b98
72737f7e
72746363
b2b48f8f
acafbebc
9293a2a2
8080918d
99998b8a
9d9ca1a1
7b798c8d
54536565
5d615052
7a787271
9d9c8080
9697b7b7
7e7e7d80
8a8a7f80
a0a09394
a1a1a4a4
9e9ea19e
8f919b9a
70737e7f
73756265
b4b19393
adafbcbe
9694a3a6
84819091
98988e8e
9d9aa4a2
7a7d8c8f
50536664
5e605153
777b7271
9e9d8280
9192adac
88868483
9da09493
a6a6a7a8
8f92a0a0
89858c8d
88898884
8386898d
72706d70
afae8c8b
a7a7b6b6
9a9c9fa0
8a8b9997
8f918c8e
89899593
7c797f81
5b5a6867
5d5c5553
6c6d6463
8a8c706e
9392afb0
88888481
9c9e9694
a8a9a8a9
8f93a09f
88868e8b
89898587
85848b8b
71726d70
b0ad8b89
aaabb8b9
9999a0a1
8c8a9998
90908b8e
8b8c9594
797a8382
58586a67
5f605255
69696465
8b8a6e6d
83829596
86898684
a3a49f9f
a5a3b0b4
807c9696
7e7c7d7b
8f8e8587
97939496
81828381
a4a59091
9b9ea6a5
9ea1999b
9694a1a2
94939294
87859290
80827f7d
6b6e7472
6c6e5e5f
7878706e
84857878
83839292
85858383
a4a69c9e
a2a2b4b2
80809696
7f7d7d7e
8e908584
96959697
83818181
a6a59090
9d9ea5a4
9f9f9c98
94939f9e
91939191
88859393
817f7f7f
6a6d7374
6d706060
7c7b7070
83867578
7c7c7b7a
8b898686
9e9b9997
9695a8a8
75758885
878b7b7d
999a9393
9a999d9e
90919292
8a879191
7d7f7e7b
a7a59291
9393a3a4
8a898f92
7f818a89
888a8482
78777c7c
74746566
88887675
84878985
7b7d7d7b
8b8b8485
9e9b979b
9895aaa7
74728488
88887c7a
9c9c9496
9a999c9c
8f8e9494
86868d8d
7c7e7b7b
a5a3908f
9492a4a5
8b8a908f
80828b8d
86868083
77777c7c
78786568
8a867679
83838588
7b777171
7f827f7f
8e8a8b8c
86869293
80837d7c
a8a88e8f
adaeafab
93969b9c
888a918f
76758383
7a7b6c6a
acb09898
9595a8a6
92949895
94989c9a
a0a19ea1
7d7c918d
74776767
94947e7e
86829191
7b7b7171
80817f7f
8e8d888a
86869392
817f7e7c
a5a78d8d
adadacac
95969f9d
89899192
77768080
7a7d6d6a
acac9995
9795a6aa
96949998
94989c9b
a0a49fa0
7e7f908e
7776686a
92957c7a
85839492
8282767a
7f807e7e
7d7f7f7d
70727777
85897575
a6a79392
a3a4a3a2
88869192
7a7a7d7d
6a697574
7477625f
aca99998
88869e9e
8d8e8e8c
a8a8a2a0
b5b6bcbd
817f9f9e
6b6a6c6d
8a897576
91909997
82817977
7e7f8081
7e7c7c7c
6f717878
86867175
a8a99390
a2a3a2a2
87869192
77778081
6a6a7473
74765e61
aaa9989a
86849fa1
8d908e8f
a5a4a0a0
b5b7bbbb
82839c9f
6c6a6f6d
8c8c7673
908d9998
9b9a9394
84828787
7f7b7d7c
6e6c7371
88897073
9599898b
97978e8c
8c8d9593
676a7977
6e6a6767
88857371
92939697
6e707e7e
8889827f
aeaea5a7
bdbac7c7
8d8dacab
7776827f
8c8d7e7d
999ca3a0
9b999393
85858988
7b7c7c7a
70707070
8888726f
99958989
9798908f
8a8c9394
68697679
6e6e6764
88877274
95939696
6d6d8181
898b827f
acaea4a3
bbbcc5c3
8d8eaaab
74777f81
8c8c7e7c
9c9aa29f
a4a3a19e
7d7d8888
7d807576
73737877
86847372
8d8f8688
9191868a
8a8c8e8f
73747976
8887797a
93968e8e
7e7e9192
62616e6d
86827775
abada5a5
a9a9b9ba
8e8ea29f
79768588
85847d80
96939b97
a2a6a29f
7f7d8a89
80817578
6f717878
83857174
8e8e8a86
9194898a
898a9090
73757976
898a7a7b
9692918f
7f7c9091
5e616b6c
86847976
aaada4a5
a7a8bbbd
8e8aa1a2
79778585
88877d7d
9595999a
abacaead
7d809290
8b8a7978
807c8a8a
88877c7a
9a9a9595
a4a6a09c
9f9fa6a7
8a8d918e
a4a7918e
afb3afae
82859fa0
66657474
8b8a7c78
afadaca9
9698aaac
8e8f9191
89869090
9490918f
86869692
aeaeafae
7d7e938f
8b887c7c
7d808687
84887a7a
99999191
a7a59f9d
9d9fa4a6
8c8d8f8e
a4a78d8f
b1b0b2af
8382a39f
66667174
8d897879
aeaba9ac
9997aaab
8b8e9493
8987908f
92949190
8a8a9392
ababafb0
7e7f989b
7d7d7676
7473817e
87857b7a
a1a09e9c
b0afabac
acadaeaf
a3a7a0a4
b5b1a3a1
b7b9baba
9292aeaa
81838e8d
9a9b918d
acabaeae
8687989b
8b877f7f
97988d8f
8d8d9798
6a697e7f
aeacaeae
7f819a9b
81817678
76747d7d
8786777b
a2a29d9b
b0b0adad
adacb1b1
a4a5a4a2
b2b3a5a4
b9b7bab8
9596acaa
83838c8c
9c9a9090
aeadb2b1
86879a9c
8b87817f
95948f8f
908e9498
69697d7e
aaaaa9a6
8784a3a3
74747478
76777777
8986817f
908f9496
b7b6a6a5
c0c2c3c1
b9babcb8
aeb2b2af
b7bab1b1
aeb0b9ba
9492a6a8
9a999597
a6a6a6a9
878a8f93
8d8d7e81
abaa9898
a4a4b0b1
73748d8f
aaada8a5
8785a4a1
77777475
74777978
89898283
8f939294
b6b5a4a6
bec0c2c1
bcbbbbbc
afb0b2b1
b9b8b4b0
acaebbb9
9094a7a7
9c9b9496
a6a5a7a7
89879192
908c807e
acac9999
a8a5aeb1
77768f8e
9d9a9799
85849e9d
6d6d7172
76787473
77787c7f
76747a7a
a4a18c8b
bab7b0b3
c4c4bebf
a8a8b4b5
abaea5a5
b5b5b5b5
a4a7b5b3
9a9a9da1
9996a09e
8b8d8b8d
94948d8a
b2b6a3a0
b0aebfbe
82839e9b
9c9a9895
83849d9b
6c6e7374
78787576
79757f7e
7672797a
a3a18a8c
bab9b0b0
c3c3bcbe
a7aab4b6
adaca5a2
b6b6b7b7
a8a6b3b7
9c9e9f9d
99989fa1
898a8c8d
94948989
b6b6a0a1
b1b0bfbd
84839f9c
86858385
78788888
78767270
83878587
61627a7b
61615656
94957f80
a3a29fa0
b9bdafaf
aaacb7b5
a7a8a4a4
b5b9afad
a5a5b1b5
87888f90
87878587
89878383
8e8e908c
a8a99a9e
b5b5bcbc
9e9eafb2
89888583
7878868a
77767273
87848987
62617a7b
62615657
92948082
a0a2a0a0
bdbbafaf
abaab7b4
a5a9a0a4
b6b6aeb0
a4a3b1b2
86889290
83858589
87878484
8d8f8f8c
aba99c9b
b7b9bbbb
9e9cb2b1
a5c30114
40380881
00004000
40000000
f9090000
e701c000
00000000
37ba4000
80000240
10001000
00807680
ae800280
f6808280
a080b680
a6803e80
26805e80
0c808a80
a880f680
d910f040
0000fe80
00000000
9596adaf
53567475
56575350
6264605f
7e7d6c6e
85878385
6d6f7978
53535b59
69685657
8c8e7776
9a9c9390
aba99c9e
8485a1a3
56566665
706e6163
73747f7e
4f4e6161
74755251
b4b79da0
acaabbbb
9593acac
56577472
5a595250
63646160
7d7d6b6e
88858384
6f6d7a7b
5051585a
68675455
8d8d7976
999c9292
a9aa9c9c
8585a2a4
59596769
726f6363
7474807d
4d4e6161
76775151
b5b49c9e
a9aababd
9794adaf
615d787a
71706662
69687777
6b696564
7e817577
80828885
6c707477
6f70696b
74756b6b
90927f80
a7a8a2a2
7073999b
4b495759
72736662
79788785
6364716d
7b796967
8e8f878a
9390989a
9695adb0
60607a79
6e6e6463
676b7a77
6a6b6363
80817777
837f8586
6c6f7377
706f6b6c
7672686c
92937d81
a6a4a1a1
7070999c
4c4a5657
73726362
7a7a8483
60646f6f
7b776a69
8e918986
9494999a
8b8da29f
64657d7d
79787072
76738585
78747172
83838182
9b9b938f
9898a2a0
77748a8a
57575f5e
77766161
8a898888
5a587f7b
43434847
807f6767
84849592
6c697b7c
66656868
66666362
76727375
8c8a9fa2
65647f7e
7c7c7073
75758282
77757073
82838484
9c9c9292
94959ea0
76768989
5a575c5d
74786160
8a8a8988
595b7e7f
46434545
807d6868
87839191
6b697b7a
63626968
66666165
76747272
88879591
75748988
73757676
7b798380
787a7a7a
908e8784
bab9a7aa
b0b0bec2
84829f9d
65686d6a
827f7476
817f8485
6468787b
58585c58
91907475
a3a4a9aa
7c7f9a9a
58556e6e
59574f51
70706e6f
8a8b9592
75758a88
73737774
7c7b8080
7a7a7a79
8d8e8387
b8b6aaa9
b4b1c2c0
81839f9e
68646d6d
80827372
7d7e8785
64687b78
5a57585a
8f8f7675
a6a5acab
7e7d9a9b
57546d6c
5a5a504f
70706e6d
7f817f83
7d7e8a8d
76757a76
84857d7c
7e7d817f
8a8c7f82
b8b5a6a8
adb0bdc0
908fa2a0
85868483
96949090
74718381
6d6d6a67
6e6c6d6d
8f927a78
aaabadad
7d799e9e
4d4a6465
6c695251
9796908d
83837f82
7d7c8a89
76757778
85817e7e
7d808380
8c8c8081
b6b8a7a6
afadbebe
8c8d9fa1
84848381
93939091
70738284
6c6c6b6b
6b6c6c6c
91907a78
adacacaf
7d7ba0a1
4a4c6466
6b695353
94948f8f
86877274
94969394
81828182
91928888
7b7f8985
90917f81
b3b4a9a8
a7a9b7b9
97989e9e
a5a39695
b8b8b0b1
8386a19f
7f817777
86898483
979b8887
b3b2aead
8989a9a6
51516c6f
797a5956
b4b1a8aa
85887572
96939492
837f8184
92918886
7e7d8589
908f827f
b4b7a9a8
a9a9b9b6
9b9b9f9f
a2a59498
b7b7b3af
8483a2a2
807f7577
87868483
9b998788
b2b2abae
8786aaa7
53516f70
7979585a
b3b5aaa6
898a7271
a2a49794
9d9a9795
a0a1999b
86869394
91928683
b0b0aaa7
aaacb6b6
9d9ca5a6
98969192
bdbbaba8
9395b0ad
85887d7c
93938b8b
97998a8d
a6a59a9b
85869b98
605f726e
86846365
b6baafaf
8b8c7072
a4a39698
999a9895
a29f9b9d
83829491
90908683
b3b0a7a8
abaab6b5
9da0a2a3
99999294
bcbdaba8
9293adad
87887f7d
92948887
989b8a89
a4a69d9b
86869a98
5c5d7272
83856566
b7baadab
90948283
a4a49996
a5a5a1a0
9d9fa7a6
80828c8d
8e8f8685
a6a8a1a3
a3a4acab
9a9da7a8
8e8e9090
b5b4a0a0
a2a4aeae
9c9b9696
a4a49a9d
a0a09d9f
94939393
88858b8c
75767d7a
94907d7d
9a99a09d
92918383
a5a89798
a5a5a09e
9b9ea6a6
7f808c8c
8d8e8285
a5a6a0a1
a6a6acad
999ba8a8
8d8c9091
b2b39f9f
a1a3b0af
9a9c9596
a7a59c9b
a19e9d9d
94939192
8684898d
79787c7a
94927c80
9c999e9f
