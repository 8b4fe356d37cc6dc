a5c30114
406a07c2
00003d28
3eb80000
2000cf73
c1ffe148
00000000
10cf4000
fee00320
14d21f00
3980c580
f980a780
a3801b80
65800d80
4b804380
05804180
37809580
7d80c380
07bf9d15
fff901f4
0063f448
50534e4f
7f7d6b69
78778382
65676868
70746668
8b88807e
8d8e8f8d
85888e8f
716f777a
94917876
b3b4acab
8080a39f
75756f6b
98978b88
91919696
86848d8d
88898785
92909394
91939292
9d9aa1a4
51524e52
7e7c6b69
76768081
63646969
71736766
8a887c80
8f8c8f8e
87888d8e
706f7a79
94907576
b5b3aaac
7d7da2a2
72746e6d
9598888b
93919898
88858d8a
8b8a8484
8f919695
92949593
9a9ea2a3
52524d4f
7e7e696a
76788788
64646769
7d7e6c6c
999a8f8e
9e9a9c9d
9c9da29e
83819694
81807976
a19e8f8e
8b889c98
7d7a7a7b
90938587
92919396
81828b88
8c8c8684
9c989a9d
97969b9e
91939799
53564d4d
827f6b6a
78778785
64636768
7e7d6f6b
9d9a8f8e
9e9b9f9e
9ea09ea1
85849696
7e7f7779
9e9e9091
8a8b9898
7d7a7d7d
93948586
94949595
84858b8b
8c8e8486
9a9a9d9b
95979c9c
94909a97
5e5c5555
83827270
7d7e8885
7473726e
8a8a7c7d
98969194
94949696
a9a69c9d
9794a7a7
73747d7e
8a897676
92929292
88878c8b
8c8b8588
8f8f8e8c
7e7d8784
81817d80
9c9b9594
96999ea0
8d909393
5f5e5454
81817174
7e7e8988
7070706f
87897f7b
96969493
94929693
a7a69c9b
9797a9a7
74757d7c
87897578
91949193
878a8b8c
8c8e8588
8d8c8d8e
7e7d8686
83817f7e
9b9c9592
99959da1
90909194
6a6b635f
81817678
7e7c8182
7c7c7477
8c8a8684
84848b8f
7c7f7d7f
a9a88e8e
a1a1aeb1
75778989
85847677
96989194
8b8c9491
84868481
8c8d8585
827f888a
706e7876
8d8f7a7d
8c8d9491
90918c8a
6b676060
80817478
7c7b8482
7c7a7775
8a8e8584
88878c8e
7c7d7e7f
a9a79191
9fa3b1b0
76778586
83857574
999a9191
898d9393
87888181
8d8f8586
7f808988
716f7778
8b8c7a7c
908f9494
8f8d898b
78797575
76777978
73727674
77776d70
82827978
7e7d8685
71707174
9b998382
9996a0a1
807d8586
92928585
a0a4a1a2
87899897
817f7f7c
8b897f7d
827f8686
5b5d6a6a
6e6d615f
73747778
8885797a
777b7476
74787577
75727476
76776f6f
83837c7a
7f7e8685
726f7375
9b988380
9697a0a0
7d7f8986
96968785
a1a3a2a2
88879799
807e7d7f
8b887c7c
7e7e8386
5b5a6c6b
716d5d60
76757675
8587787b
87878b8c
66687274
67656261
6a6a6464
76746b6c
85848283
78767d7e
84867c7d
7d808888
7b7e7878
a2a18e91
b2b1b7b8
898ba19f
76767476
87837874
797c8282
4b4c5f5d
56574c4b
5c5a6160
74746565
84848c8e
66667173
68676161
6b6a6467
74736a6b
87837f7f
77757d7c
84857e7a
7d818989
7e7c7975
a5a58d90
afafb7b6
8a8a9fa1
797a7475
87857574
7b7d8082
4c49615e
57554a4c
5a5b5d61
71736365
89889899
56546d69
57544e4a
5c5e5b5b
6164575b
87897775
7f7f888c
706e7576
62616967
73746561
a8a78f8f
b6b8bcbb
8a88a5a6
77747675
89867875
78778380
48475b5a
5150484a
52525e5a
55595b5b
88879898
56536b69
56534c4d
5e5f595b
6465585b
88877876
7f818889
6f717678
62616867
75746363
a6a98d8f
b5b6bbbc
8a8aa6a2
73757572
86897776
78788084
49475b5d
50514747
55545e5a
56595757
84819491
45446261
4845393a
58585554
5c5c5655
82856e6c
817e8989
60647071
5656585a
76786163
a0a08e8f
a4a2aead
86849898
79757275
9290817d
76738a87
48475757
494c4646
5a595d59
48495c5d
83839495
44456062
47483938
5b585353
5a5e5355
84836c6e
807e8989
61637373
58565b5a
75746464
a1a18b8e
a6a2adad
85869598
77757676
9191807f
75728a8a
4848575a
4a4b4746
57585c5b
4c4a5d5a
75767f80
3d405b5b
3b3b2f2d
5252474b
5a595251
6f726164
73767675
63647170
6667635f
7f807270
90948c8e
8584918f
7c7b8282
83877978
a2a49393
70709094
44415354
49484b48
66665d5d
4b4e6d6e
7578807f
3e405d59
3a392f30
56564b48
5a58504f
70706564
72767777
63627071
68676163
807f7272
90908d8b
87888e91
7d7c8180
83867c7c
a3a59397
6f6f9190
44455351
4b4a4b48
66665e60
4b4f6d6a
797c7675
4b4d6d6d
3130322f
4e503e3e
5e5e5554
67635f5f
6b6b6768
75767776
8182797c
84828483
777b7c7f
72727576
7e817978
9a968383
b7b7acae
6f6e9a97
48485254
48474d4d
7273595c
615e807f
7c7c7677
494a696b
332f3031
52503f40
5c5d5653
67656362
6f6d6868
79787476
81827b79
80818182
7a787d7c
74717273
817d7b78
96978685
b7b3aead
706c9899
4a475354
4a474d49
71725c59
605f817f
8a8d7975
6b688b8d
3a3c4647
5a584344
67685e60
64626565
6d6f6566
8b8d7e80
8f909295
686a7f7c
5a5a5c5b
6c6c6261
84867c7a
a8a68e90
babdb9b9
73779fa0
5f5b6564
54535858
83836262
71718b8b
8a8c7978
6a6b8b8a
3a3c4747
58574444
696a615f
65636663
6c6d6462
8a8d7e80
8d909696
686c7f7c
5a5b595b
6e6e5e61
83837c79
a4a4908c
bcbbbdbc
76759e9c
5e5e6363
5357595c
82846365
72738c8c
9a9e7e7e
8c8ca5a5
56566b6b
6b6c595b
70716c6f
69666969
6e72676b
95968180
999ca9a5
53537778
4a46413e
6d6c5d5a
87867a7c
abac9697
b6b9bdbb
8b889fa1
86868485
6d717a7a
8a8a7173
79778c8c
9e9c7e7d
8b8ca6a5
58566a69
6c6b5c5d
716e6f6e
6a676767
71716867
98998280
9d99a6a6
51517778
48483e42
6d6c5c59
898a7d7b
acaa9693
b5b9b9bc
8b89a29f
85858584
6f717b7a
8a8a7170
76758d8c
6b6e8d8c
69686e6c
8e8c8284
9798a29f
686c7b7e
80816d6c
817d888a
6a6d7774
706f716d
6d6d7473
5a596160
68645c5c
6b6a6b67
716d6a67
86877d7b
92968d90
a3a09899
94939c9b
84838d8d
61607b78
6c6b8c8b
6b686d6f
8d8d8285
9498a1a1
6c687a7c
82826f6e
7f7d8b89
6c6a7373
72716f6e
6c6c7172
5c5b6062
68656060
686a6768
6d716869
87867d7d
9393908f
a19f9a9c
93919c9e
81838c89
63607777
63637e81
63626062
8b8e8481
9594a2a3
75738380
9a968084
9a98a6a4
75778c88
6f6d716f
73747578
6b6c6d71
6f6d6c6b
5f5f6466
7e7e6767
9b9b9794
92909497
a19d9896
89879d9d
61627472
45465759
62608180
61616061
8a8a8281
9497a5a1
73758283
99978080
9899a3a2
74738c8c
6d706f6f
73767977
6b6c706d
6f6d6b6a
5f606366
7c7e6767
9c9c9595
94939495
a09f9797
898a9d99
605e7473
45465659
615e7a7b
5a595c58
80847776
92929d9b
86868c8c
a6a69793
a7a9b2af
807e9898
65637070
6a676666
74767171
7f807f7f
71717574
99987e7b
b2b2b0ae
9d9ba6a7
9b9a9a98
83809596
484a6467
42414043
5f5e7d7d
5657585b
84807976
918f9c9c
84848c8a
a4a59397
a9a5aeae
7c7d9b97
6465716e
6b676867
7675726e
8180817f
716d7274
97997c7c
b0b1adae
9d9ca5a7
9b9b9699
80839695
46476568
40434343
63647f7f
53565555
7e7e6d6f
979a9998
96989a9b
a09d9b9a
a2a3a6a4
817f9997
64637470
62626260
81806f6d
86878a8b
7d7c7b7b
acae9294
b7b9b9b8
9d9da9a9
93929195
868a9295
4d4c6c6e
484a4442
62648181
52565858
7d7c7070
98969598
94979999
9f9d9c9c
a3a2a6a3
82839a97
65657371
6362625f
817d6d6f
86858d8c
7f7e7b7d
acaf9696
b7b7bbb9
a0a0aaac
95949292
88869394
4b4a6c6b
474a4341
6a687f80
5b5d595b
898a7676
a8a89e9f
9999a2a5
8f8b908e
908f8d91
7979888b
6d707575
63626a6a
7f7e6e6e
80818989
81807775
afb29d9c
a8a7b0b1
8e8f9c98
86878180
93959090
5b5b7d7c
4b4a494b
6b68837f
5e5f5b5a
89887275
a4a49d9d
9c9aa1a5
8b8b8e8e
90908d8f
7b7b8789
6e6d7775
6160666a
7f826f6c
807f8c89
83807575
b0af9c9e
a7a9afae
8c8e9a9a
83868382
95938e91
5e5e807c
4c4d4948
6b6c7b7a
6d6b6561
9a9c8081
b2b1aaac
9896a7a6
7f7d8081
79797b7c
6868706f
7b796e72
68697673
79786666
7c7e8688
80817478
a4a59a96
8b8f999b
6b6a7d7b
6e6e6461
999a8888
6b6a8f8d
43434e51
6d6d7a77
6a696264
9d9e8081
b0b0acab
9a96a4a7
7f7b8084
79797a7d
6668716d
7777706f
67667774
7a796868
7f7b8888
83837675
a1a49996
8d8e9c9b
6a6e7c7a
716f6463
99998687
6b6d8b8e
44405150
61626060
6c6b6461
95987f83
adaaa5a8
8c8fa09f
72727476
6c6c706f
5a585e60
7a766463
66677b79
74746062
8d898989
84848586
93948c8f
817d8a89
5a5e6e70
65615555
9a998180
74739092
3c3a5352
625f6062
6c6f6064
96987f7f
adada4a7
908f9d9d
73757677
706f726f
58576160
7a7a6764
66677777
70726160
8b898a89
85888382
92938c8c
817e8a89
5e5e716f
61635553
96988080
73729394
3b3a5153
4f4e4d49
5e5e575a
7576676b
91918c8c
7f7f918f
60616667
696a5f5f
5c5e5f60
797c686b
6062787b
65655350
9b9a8988
89899693
83838686
84818789
64617778
66665757
97998381
777a9492
41425758
4d4b4a49
5f5f585a
7777686b
93958c89
7e7d8f92
63626666
6a67615f
5f5d605f
78796b6a
5e5f7777
65634f51
9b9c8689
8b8b9592
87858383
81828887
62617676
64685859
97968083
787a9292
3e3e5757
3d403d41
504f5451
4d4e4e52
7a7b686b
79788686
5b585e5f
76776062
71717a7a
7b7f7774
5d5c7877
60614b4d
9d9d878a
87889898
7e827f7f
908d898a
79798a86
78777374
9696888a
83859598
54556a6d
3f3d3e41
504e5450
4d504e50
7a7c696c
77788584
59595f5f
76766460
75737a7b
7b7b7476
5b5e7679
62614f4e
a09e8887
88889999
817f7d7f
8c908a8b
77788689
7a777472
99978a8a
85829599
55546c6a
41454a49
52525b5d
4646504d
72745e5f
7c7d8387
585a6263
8b8c686b
85889795
75737b7b
5855696d
5f5f4d4e
8f8c7a7a
7b7b8787
7a777372
8e8b8286
87878b8f
85848183
95989090
898b9798
74747f7e
41444c49
52525b5c
46425151
72715c5e
7e7c8383
58576463
88896c69
87889697
73747a7c
55586d6c
5d5f4d4d
8e907b79
78798887
7a787170
8c8a8586
87868f8c
87858182
9695918e
8a899596
73737f7e
56525c5c
68696d6f
5c5a6668
7879686c
8887898a
66687472
93907273
8a8ca09c
68687674
61616663
6a696666
7274706f
66646c68
75766c6b
8c8a8181
89868c8e
81818282
8d8f8987
8e8f9295
89868e8e
53535a5b
66666f6c
5b5c6965
7b786a6c
87858787
68687471
94927374
8d8c9f9e
64677474
64636666
68696664
7171716f
64656b69
7376686b
8b8c8081
88888b8c
81818181
8c8c8686
92929393
87868e91
60616767
7f7c7a7b
7e7b8383
7f7f7d7c
8e8c8a86
73708384
827f7272
8182908e
5d5f6a6b
72746967
6f6f7c79
53556361
56594d4f
7b796865
8f8b8484
83838a8e
6e6e7575
7f82767a
8c8a8b8c
84868c8b
63606766
7f7f7b7b
7b7d8586
7d807a7c
8e8d8689
72738586
7e81706e
83829090
5d5f6d6b
73736566
726f7b7b
55536265
56584e4d
7c7c6868
8f8f8784
82868c8c
6e6d7879
83817676
8a898d8c
85888b88
a5c30114
c0c40c82
00003eb8
3eb80000
e5003333
63ffe148
00000000
23634000
fe800280
10001000
a080bc80
9a802480
6e807c80
42800e80
d080ae80
5c808680
5480c880
c680a480
185dcf40
00000000
00000000
53505051
7c7c6a6c
76758381
66636a69
74736969
89897d7c
908e8d8d
84879191
71707976
94907875
b4b6abaa
7f7da2a3
75716b6f
9698878a
92949595
84878b8d
88898485
928f9393
94919492
9c9da2a1
53535152
7f7d6a68
75778482
64656769
70706968
8a897f7d
8d8f8e8b
85848e8f
6d707a78
92947579
b5b4ada9
807ea0a3
72756b6d
98958b87
92919795
84848a89
88878683
90919395
95949294
9e9ea4a2
55544e4e
82816d6c
77778786
65656a69
7e7f6b6f
9a99918f
9d9b9c9d
a09ca2a2
83819392
8082787a
9ea0918e
8887999c
7c7e7979
90908586
91949397
84838a8b
8d8a8684
999c999d
96949b9c
9392989a
55554d4e
7f82696b
76778588
66676968
7f7d6c6e
999c8d8f
9d9e9f9f
9d9fa19e
81849293
7f827676
a09e918e
898b9c98
7e7d7979
93928786
93939394
83838889
8b8c8684
9a999b9a
96959b9c
90919a9b
5f5f5455
83857073
7c7e8685
70726f71
898b7b7b
97979491
91949393
a6a89d9a
9796a8a9
72747f7f
86887575
90948f91
89888c8c
8b8e8786
8f8e8c8c
807c8885
82827f7e
9c9d9494
97969da1
8f8e9494
5e5c5455
83837172
7d7e8888
72716f6e
898a7d7f
99999591
92919492
a8a79b9c
9494aaa7
75737c7d
8a8a7876
91909093
87898e8d
8b8d8789
8f8e908c
807c8488
84827f7f
9b9e9493
96969fa1
8d8f9390
6a686161
7e807474
7e7a8083
7d7c7876
8b8a8583
87858b8b
7c7c7d7b
a7a5908f
a0a3adb1
75748685
85857773
97999492
8b8c9092
88848285
8c8d8586
7f818989
6f6e7877
8f8d7b7e
90909092
908e8b8b
68696261
807e7676
7d7a8184
7e7b7576
8a8c8787
87878c8f
7c7e7c7e
a9a58f90
9fa2afb1
77778985
85837777
979a9394
898a9393
84858284
8b8d8688
80828886
6f707574
8f8d7c7b
8f8d9391
918d8c89
78787875
76757576
75747673
76756d6e
807f7b7a
7d7c8587
70737474
9b988080
9897a0a2
7e7e8985
92938783
a0a0a4a2
898a9595
7e807b7f
8a8b7b7d
80808384
59596b69
6f715f5e
72727474
8887797b
7b787777
78787676
73727572
73756d6e
7f827b7a
7e7d8584
726f7471
98998380
9a98a4a3
7c7e8987
95948686
a4a0a4a2
898a9999
7e7f7d7c
8a897d7b
81808687
5b5d6c6b
70705e5e
76747477
84847779
87858c8b
64687274
69686062
686a6566
73756a68
83848180
75777c7f
87877e7e
7d818988
7d7b7576
a4a38e90
b2b3b4b8
888b9e9e
78787776
85867874
7d798080
4a4d5d61
59564a4b
5e5c6161
73726565
86858e8e
68647172
69686363
6c6a6466
7374686c
86858180
7677807f
86877e7e
7e7e8687
7b7e7675
a2a28d8f
afb3b6b5
8a899fa1
777a7877
85857576
7d7a7e80
4a4d5d5f
59574a4c
5e5d5f5f
70726664
89879898
57566b6a
55534d4c
5f605d5a
63655857
878a7774
7d80898a
71727876
635f6869
71756565
a8aa8c90
b5b5b9bd
8989a3a6
76767476
86897774
77798083
48495a5a
4d50474a
56545d5a
5857585b
8a8b989a
53566a6c
55564a4b
5e5f5a5c
63625758
8a887875
7e808988
6e6e7876
605f6669
75746262
aaa78f8c
b7b5bbb9
8888a2a5
77777574
86877476
7b778183
4b4b5c5b
4e4d4648
54555b5d
5855575a
81829291
4747635f
47483b3a
575a5155
5e5b5453
8281706d
817f8a8a
63636f73
595a5958
76756261
a2a38c8d
a2a6adaa
86829998
79777474
93908181
74748989
48475959
4b494a47
57595a59
4a4c5a5a
82829194
45446262
44453738
595b5254
5a5d5454
83836f6d
8081878a
6362726f
5a585758
75776463
a0a08d8e
a3a6aead
85869597
79767473
92907d7e
73728687
44445759
484b4a49
58595959
4a495a5d
75778281
3e405c5c
39383130
56544b4a
5a58534f
706f6263
74747775
66656f70
64686163
7f827170
91948a8d
85858e90
7e7c8384
8785787a
a6a29494
6e6e9293
43455151
48494a48
66675c5f
4e4f6e6a
7977817f
3e41595d
3c3c3130
56544b48
5a58514f
6e726565
76757576
63656d6d
67675f5f
81827274
94948e8e
88858e90
7b7e8084
87867b7b
a3a49396
6e729490
43445351
4a494848
65675d5e
4c4c6c6c
7a797473
49496c69
31302f32
514f3f3d
5d5d5457
64666261
6b6f6767
78797373
817e7d7a
82838282
7b7a7f7d
74717676
7f807b77
97998487
b6b4abac
7070979b
4a4a5252
49474d4d
75725c5b
5f5e8180
7d7d7376
4a4c6c6b
3130322e
4f50413d
5c5d5756
6567625f
6f6e6967
75787475
817f7d7d
83828284
7b797d7b
71717674
7d7f7a7b
999a8485
b6b6aaad
6c6f9899
47485153
47494a4d
7571595d
62628081
8b8b7677
6b68898b
393b4848
585a4447
686a6260
64646265
6c706262
8b897d7f
90919495
686c7e80
5a5b5d5d
6e6b6060
84857b7c
a8a78e8f
bcbebcb9
75759e9e
5f5f6361
5656595b
83806663
6f718f8f
8a8e7878
6b6b8b8d
3d3b4547
59574744
67665f61
62656365
6c6e6266
898c7e7d
91909696
6b697f7e
57585c5d
6c6a615e
8585797a
a6a58f8f
bbbdbcbc
75779c9c
5f5b6262
56535a5c
82836362
72718f8c
9c9b7b7c
8b8ba6a3
5759686b
6d6c595a
716d6e6f
6a666665
70706b68
9799817f
999ca7a9
504f7678
464a3f3e
706e5a59
86867c79
a8ab9793
b8b7bcb9
8b89a1a2
84868783
6d6d7b7a
87877172
75778b8c
9d9b7d7e
8c8ca5a6
59586b68
6b6b595c
6d6d6c6c
6a686969
72706867
99957f83
9d9ba9a8
52527779
4848413e
6e6f5b5d
898a7a7b
a9a89395
b9b8bdbd
878ba29f
84858583
6d6d7b79
86877273
78758b8a
6c6d8f8b
6a6c6e70
8b8d8285
9598a19e
686b7b7a
7e816d70
7e7f8889
6d6a7373
70706f71
6b6c7172
5d596362
6466605d
696b6969
716e696a
84857c7d
94948f8e
a09f9b9c
91929b9a
84848d89
5f637a7a
6e6b8b8d
6a6b6d6e
8c8e8583
97959e9e
6b6c7a7d
827f6e6c
807e8a8b
6d6e7677
73707171
6d6d7373
5a5d6163
64675e60
696a6b68
706f6a6b
86877c7c
92928f90
a29f9c9a
90949d9a
85848989
635f7b78
6160817f
60606461
8d8b8382
9695a4a1
76728381
98988181
9897a6a2
77748a8b
6f707271
76737876
686a706d
6d6e6b6b
605f6664
7f7f6567
9a9b9794
90919797
a19d9798
8a889999
60607673
4948565a
6361807e
5f616060
8a8d8282
9495a3a5
74738183
98968182
9696a2a5
74758888
6f71716e
73767875
686b6d70
6f6f6d6c
62606663
7d7c6667
999c9395
91919696
9f9e9594
87879a99
61627276
47475658
605e7c7c
5a56595c
80807677
8f919a9e
87848a8c
a6a79496
a9a5aeaf
7f7f9997
62646f6d
6a696a68
76786e6f
7d807e81
6e6e7374
96967c7d
b2b0aeaf
9b9ca4a4
9d9c979a
84829796
474a6768
43424142
5d5e7d7b
57575859
8080777a
8f909e9c
87858a8a
a5a69797
a7a5b0b1
7e7f989a
61657170
696b6768
74747271
7e7e7e80
6f6d7675
97977c7c
b3b0aeb0
9c9ba4a8
9d9d969a
84849995
49466666
423f4244
61627f7f
52525654
7a7c706d
99989599
96949899
a0a0999c
a2a2a5a3
80819697
63627270
5f636160
7d816f71
87878d89
7f7d7e7e
b0b09692
b8b6b8bc
9c9da8a8
91929595
87879294
4a4b6c6b
4b4b4242
64618080
52535656
7b7b6d70
99999996
9694999b
a1a09b99
a0a4a7a5
807f9a98
65657372
62636260
7e816d6e
87868a8c
7f7f7c7c
adad9292
b5b6b8bb
9c9daaa9
93959492
868a9395
4c4d6f6d
4a474040
68687f83
5f5c595d
878a7472
a4a6a19e
9b9ba1a3
8b8d9291
918f8e8d
7879888a
6e6e7577
6161676a
82806c6d
7f7e8a8c
82837677
b0b19b9a
a5a6b2b1
8c8b9a9b
8384807f
95949091
5b5c8080
4c4e4b4c
6a698381
5c5d5959
8a8b7473
a7a8a09f
9c9da3a2
8f8b8f92
8d8f8d90
7c7c8789
6d6f7674
64626a69
82816e6f
7d7e8a88
82817877
afb29a9e
a8a9b1b0
8e8b9c9a
85878281
97969190
5d5f807e
4a4b4b4a
6d6a7979
696a6364
9a9e8382
b1b3aeaa
9898a8a8
7b7c8084
7a7a7b7e
68666d6f
79796e72
68687373
79796a69
7d7b8884
83847477
a1a39896
8d8d9c98
6d6a7b7e
706d6162
9a998a88
6b6e8e8d
44404f4d
6e6d797b
696a6463
9b9e8380
b1b3acac
9797a4a4
7b7e8384
787a7e7b
68656d6e
77796f71
66677477
7c7b6868
7f7c8588
82807875
a1a29899
8b8c989c
6b6a7c7a
6d716061
999a8989
6a6a8d8d
41414e4d
625e5f5f
6d6b6161
99968181
aaaca8a7
908da19e
73717874
6d6d716e
5958605f
7a766364
69697878
74736162
8b8d878b
88848584
93918d90
817d898a
5c5d6f6f
61625154
9a9a807e
75739092
3d3b5250
615e605f
6d6f6060
97988083
a9aaa8a8
8f8e9f9f
72757478
6f70716f
585a6160
79776365
68657a7b
70745f5f
898a888a
87858683
91918c90
80808a8a
5c5c726e
61635155
9a987e82
72739291
3b3e5152
4d4e4b49
5e5e575a
75766b67
91918c8d
7e7f8f90
63626564
6966605f
5f5d5f61
7c78686a
62607a7b
65655351
9899878a
8b889495
87858582
84838985
61607976
66665758
95978181
77799393
3f425956
4e4e4949
5b5f5759
76756b6a
94928c89
7f808f8e
61616667
66686260
5f5e6362
7a7b6a6a
625e7978
66664f51
999a8a87
898a9492
87858283
82828887
62637776
66685b5b
99988081
767a9492
3e3f5757
403c3f3f
4e4f5453
4d4e5051
797c6c6c
78778684
59576160
7a776464
7173797a
7e7c7373
5f5e797a
62604c4b
9d9f888a
8789989a
7e7e7c7d
8d8c888b
7677888a
78767270
97978a8a
82829995
56586a69
3c3e4140
504f5353
4f505250
7c7a696a
797a8787
5b585d5f
76796164
72717c7a
7f7f7373
5e5e797a
60624c4d
a09d8787
88879797
7e807d7d
8f908b8c
78798887
78787273
96968b88
81859896
5755696a
42434849
4f525a59
4346504f
73725e5f
7a7e8684
575a6463
898b6a6b
89879495
7272797c
5757696a
5d5f4d4e
8d8d7d7d
7b788a86
767a7072
8a8d8586
87868d8f
85868282
95988f8f
8a8d9597
70738281
41454c4c
5353595c
4244514d
7171605d
7e7e8687
5b5a6364
8b886c6c
87899594
72727a7a
57566a6c
5c5d4b4e
8f8f7d7d
787a8688
78797072
8a8c8585
84838c8f
85868080
96998e8e
8c8d9695
73737e7e
52565c5c
69686c6d
5b5a6768
77776868
86868689
65687573
92937673
8a8c9e9e
65677373
62616764
67686566
70746f72
65666c6c
73766c69
8c8a827e
8a898c8f
7e7e8184
8b8d8a89
8e929395
85888e8d
53565a5c
67656e6d
59596665
7b7b6c6a
8586878a
68697172
94947476
8b8e9e9d
67687372
62636763
68676463
72747073
65646968
7774686b
8c8a8080
868a8c8c
7d7e8284
8b8b8689
8f8f9392
89888d8d
60606564
7b7e7c78
7d7b8686
7f7e7c7e
8f8d8a88
72738383
7e806f6f
8481908f
5c5c6a6a
73736568
716f7b7c
54536565
5659504f
79796965
8b8c8584
82828a8b
716d7777
7f80797a
8a8c8a8b
85868c88
61636564
7c7b7a78
7d7f8587
7e7e7d7d
908e898a
70718486
81806f6e
85848e8d
5e5c6a6e
75756868
71737a7c
53536462
56564d4e
7a7c6568
8b8b8787
85858b8c
6f707876
82837a7a
8a8a8a8d
8686898c
