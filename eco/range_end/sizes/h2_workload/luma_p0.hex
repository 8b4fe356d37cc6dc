a5c30114
ff5c10c2
00003e14
3e140000
0a003333
cdffbeb8
00000000
e0694000
fe800280
0bb81800
ae6aec60
627ec474
0e923288
34a6849c
2eba5ab0
d8cec8c4
eee2d0d8
f4f68cec
826e043c
00000000
00000000
a7ababad
918ea4a8
71717d7f
7a7a7171
9a998585
c0c1b3b4
b1adbfbe
88859e9f
4849686b
423f3c3c
6f6d5758
83877777
aeab928f
a9acb9b9
58558284
4e4f4447
7b7d6968
8f8e8a8a
9e9c9696
a09da9a9
a8a7aaae
9291a8a7
706e7f7f
78797370
999a8283
c4c3b5b5
b0b1bcbf
85889c9f
4a49676b
42413e3b
6d6c5756
85837577
abae9392
a9acb7b7
56578482
50504644
7c7a6869
8c908888
9e9e9797
9d9da8a5
b3b6afb0
9596b5b5
62647978
7d7b6c6a
9797898b
b9b7a8a9
b5b6bcbc
8b89a4a6
5a5a7676
57565655
75756665
70707170
8c8c7375
aaaea4a6
78769897
72746868
999a8989
9b9ba29f
9e9f9697
b8b7b1ae
b4b6b3b2
9895b5b3
63637b7b
7b7d696a
98998989
b7bba7a6
b3b3bebc
8b87a5a3
5a597272
58595755
75726665
71717471
8f8d7471
aaaba5a4
76799599
73726b68
9a988585
9998a1a0
9e9c9a9a
b8b7b0b0
b5b4adad
9a98b6b7
64647c7e
71706764
80817979
9f9e8c8c
a8a9aba9
9391a6a2
70718484
6567696c
71736a6b
68686f71
6d695d5e
a5a18686
9798a8a4
9090918f
a8a69797
a2a6afae
9e9b9899
b2b3aba8
b5b6aeae
999bb8b4
66667d7e
70706465
80827778
9d9d8c89
aaa8abaa
9390a3a2
726f8585
6563696a
73706a68
6868726e
6a6d5b5a
a5a48989
989aa7a4
8f8d8d8e
a7a79a98
a5a5abac
9e9c9a98
b3afa8ac
bab8b1b1
a09eb7b9
78778889
72747072
6f6f6f6e
817d7474
8d8e8587
9b9b9796
87899898
6a6a7776
6e6d6867
696b6b6a
5d5a5659
7f7d6966
9b998f91
93959b9c
9e9b9497
a0a0a3a3
908d9497
90919290
bcb9b4b4
a09eb7b6
79778c8b
72727071
6e716f72
7d7f7672
8b8c8584
9b9b9996
8588989b
6a68767a
6e6f6868
696c6c6a
5b5a5957
7f816666
97999292
95979d9a
9d9f9794
a1a4a6a3
8f8d9695
8d909190
b8b8b3b6
aeacb9b8
9594a2a3
72768284
706f6d69
8786827f
928e9090
6b6b807f
87896c6d
a7a5a4a2
8887918f
6d719092
54565858
64665153
918e787a
97989b9b
8b8e8b8b
9e9b9895
8c8a9795
6d6b7c80
bab7b2b5
adaeb6b9
9493a3a3
75738380
6c6d6d6a
86888380
908e9492
6a6d7e80
8b8b6c6d
a3a4a3a5
878a9092
6d719290
55555757
64675155
8d917879
99979a99
8d8f8c8c
9b9f9595
8a8e9494
6c6b7d80
b7b7b8ba
bdbbb8bb
a6a5b5b8
7a7c8c8e
79787774
91908d8a
908f9392
7a7e8686
81847679
9a9a9593
908f9395
78778a8b
54555d5c
4e4a4245
7c7c5d5a
96969494
82828689
a3a39292
9491a4a3
5f5e7778
bbbabbbb
bcbbb7b7
a9a7b6b5
7e7a8f8b
7b7c7477
91938d8e
918f9195
7b7e8686
85817979
9c9a9493
918d9492
76748b88
54545b5e
4e4e4544
7c7f5e5a
95949391
84828788
a3a19093
9094a4a0
5c5f7a77
bbbcb8b8
c4c5c0c1
aeadbdbe
82849491
87898280
91908e8f
82818b88
82817d7e
76747777
88877d7c
85898d8c
787a7f7e
4a47595a
4c4b3b3f
7b7b5c59
9c9e8c8f
92919694
8c90898b
7d7b918d
56575f5f
bdbbb8b8
c3c2c1c2
abaebec1
83829194
878a7f7e
91908d8f
8581898a
7f80817d
76747877
87867c7b
88868a8d
77777e7f
4a46575a
4c483f3b
7c795c5c
9b9d8d8d
92949796
8f8d8b8a
7c7b8f90
59576063
afabacae
b0aeafaf
a2a1aaad
8d8a9292
90948e8c
96929697
7c7b8686
7a7a7978
68646d6d
72746a66
7c7b7e7e
6c6b7275
45435557
4f52403d
80806868
979a8e90
93979597
7d7a6d6d
7b788584
6c696d6d
acadb0ae
b0b1afae
9ea0a9aa
8a8a9090
93938d8c
92929896
7c7e8584
7a79797a
68686f6d
73766666
797b7e7f
6d6a7273
43435456
4f4f4140
80826868
989a8f8e
93969796
797a6f6b
7c7a8286
6a6d6e6a
a4a4a6a8
90919b9f
8482888a
8d8b8588
8f918e8e
989ba19e
7b778686
625f6566
5f5b5759
71746768
78787d7f
62627275
4d4e575a
61614c4e
82837975
8b878488
898a8989
6f6f5d60
84828581
7f7d7b7d
a6a4a6a5
918e9e9c
81838986
8a8c8586
8f918f8f
9b9a9fa0
7b7a878a
605f6866
5e5d5a59
74716865
7a787f81
62617273
4c4b5959
615f4f4d
86867578
88878888
8a898987
71715f60
81848485
7c7d7b7f
92919f9d
686a807f
65655f5f
8e8e7d7c
92969895
99999d9f
73728a8c
484a5855
61624b47
87897c7c
78778887
5c606e72
5e5f5e5c
6c6b6566
7c7f7d7f
6d6d7a77
6d696668
77756061
9c9c9495
84829490
94919b9e
6c6b8080
6565605f
8f8f7e7b
92929695
989ca0a1
76748989
49485858
63614947
8a89787a
78778a88
5d606e6f
5e615f5c
6b6c6566
7e7d7d7f
6d6f7877
6d696865
7678605f
9c9b9593
82849492
898a9394
6463787a
62625d5c
94917f7b
9a9c9e9c
797d898b
6364706d
5c595e60
6e6b6164
7e7f7778
70727474
62666563
68676462
706f7171
69667372
5e5f6663
5c5c5857
78756666
a4a59898
7c7c9c9b
898a9494
6465767a
62625b5e
91927b7e
9b9da09f
7b7b8b8a
64626c6f
5b5a5d5e
6b6d6164
7c7f7777
70707677
63666362
6b6b6362
6d6d7270
67687272
615f6765
5b5b5859
79776865
a6a59695
8080999a
78777c7d
66667070
6e6c6662
93928483
9b9da0a1
7b788c8f
4c4f6062
52544b4b
7e7f6d6d
85838887
716e7776
67636664
68696567
62626f70
54585d5f
62636262
5b5c605c
797a6f70
a0a08e8e
73779094
7b7b7f7c
66636e6f
6b6c6363
94938483
9e9da1a0
7b7a908f
4c4e605f
55544749
807f6a6e
8284878a
716f7875
66636465
6a6a6664
65626c6f
58545d5f
6563625f
595d605d
7b7b6e6e
9c9f9091
74769391
6d6d6868
6e706d70
7b7b7374
8f8e8687
93949694
79778c8e
45485a5d
58564646
8f8f7579
91959d9e
76737e82
6c6c6d6d
65656769
5d5b6766
4d4d5151
71736165
66647270
7f826967
a6a59e9b
7b7f9897
6a6d6767
716f706d
7a7e7675
8c8b8587
95949594
79778d8b
48495a59
5a594744
93907579
94929d9d
75748081
6c6c7070
65646567
5d5c6663
4e4d5151
72726163
68687173
7f826669
a4a59c9e
7e7f9498
6d706c6c
72716f70
8a867c80
8b8d8f8f
85878a8b
6f738180
50525e5b
615d5351
90937677
9898a3a3
81838788
81838583
706e7576
66656d6d
59575859
78786c6a
71707c7e
7d7e726e
9da09496
71718d8e
6f70696c
7571726f
8a897e7e
8d8c8c8c
87898889
726f8180
52505d5e
605d5153
93937975
999ca3a2
8380878b
80808585
6f6f7573
66636b6b
58585b5a
7977696a
6f727f80
7e7d6e70
a1a19497
75748f8e
80838987
79797a7c
9c998b88
9d9ca5a5
898a9694
73727b7f
67656568
6b6c6767
8c8b7574
979b9a98
8e8e8c90
95979195
88888888
83858889
5f5e706e
6b6a6461
7c7c7e80
80817b7e
9b9b8e90
7e809191
84848888
7c7a7c7e
9d9c8789
9f9ba4a6
89889293
70707d7c
65666869
696b6664
89897677
9b999999
8e8f8e90
93949591
88888786
83818888
5e5f6f6e
6b6a6463
7e7e7d7e
7e827a7a
979a8f90
7e7e9290
9d99abab
80828b8b
a6a68d91
b3b1b7b8
8d91a1a4
79798283
73747472
7b79767a
8f8f8380
96939a99
8b89898b
93948d8f
9d9d8f92
a0a2a4a6
5a578283
51514c4c
86847476
8d8c8d8f
9a9c9090
9c9e9f9e
9a99adad
7e7e8c8c
a8a78f8e
b2b2b6b8
8d8ea2a0
78788182
76747574
7d797678
8b8d8180
96939a99
8a888a88
95978f8e
9e9c9190
a19fa5a6
57577f82
53544a4b
83867372
8b8b908f
9b9a9292
9a9ca09f
72738484
8d8b7374
95999c9c
68688583
40425450
4a4a3e3f
85856768
9493a09c
6b6a7b7b
82826f71
6a6e7677
6e6a6162
80817774
8b8e8686
7e808a88
6b6d7275
75716968
85847d7f
7b7c8484
64657171
71748584
8b8c7776
9697999d
66698185
44405352
484a413d
85886867
9393a09c
68697c7f
8181726f
6e6a7976
6a6b6362
7d7d7773
8b8b8786
807e8788
6d697474
74736968
85887f80
7e7e8583
61657172
9699adab
89888888
7e7f8987
43466467
28292d30
615e3e41
8e918082
6e708e8b
5d5a5b5f
8b8b7777
84848c8c
8f8e8588
9a979896
92919a9b
696b817e
60605c5f
78786c6c
84837d7a
898d8888
75778284
9897abab
8b8b8b8c
7d7d8787
44426367
282b2d2c
5e614041
8f918383
6f728e8b
5d5e5f5c
88897577
86838b8c
92918885
9a9a9699
90909a9d
67677f81
5f615f5f
74746e6d
83857e7b
8d8b8a86
75778285
9c99aaab
8b8a908f
817d8784
4b4d6869
3f3c3b39
817f5f60
92919a9a
57557e7e
40414342
75725c5a
89878486
97978d90
acaaaaa7
9698acac
65668180
5c5d5a58
726f6464
84847876
95998e8c
88859595
9c9bacaa
89878d90
80818885
4c4e686c
3d3e383c
7f7e5f60
93949797
58567c7a
42414241
75755c5a
87858584
98998f8c
aeaea8aa
9497aaa8
64647d7d
5d5d5859
6e6e6365
84847776
99988c8e
87899997
82838888
81838385
7d7c807e
65637674
5a595453
8e8d7473
88889b9b
46486b6f
3c393938
7d795d5c
8c8d9291
a2a29090
bbbeb9b7
9697afae
706f8387
6e6f6868
8e8f7c7f
98999599
9c9a9b99
8c8d9b9b
85858a89
7f808185
7f7e807e
61637674
5a585553
8c8f7576
85869b98
47496e6b
393a3c3c
7c7a5d5b
8e8b918e
a3a09190
bbbcb7bb
9a96aeb0
70728683
6b6e6b67
8f907e7d
9b9b9697
9a9b979b
8c8c989c
59575e5f
6e6c6564
7c7c7774
70707977
726f686a
8d908684
76758889
52536364
3b394747
6b6e4c4d
92908a8a
aaaa9295
bbbcbdbd
9e9ba9ab
94949699
84848a8a
9b9b898d
a7a5a4a6
a4a4a0a2
9395a19f
595b5f5f
6e6d6366
7a7c7775
71717778
706e6867
8e8c8583
73768b8a
53506464
3a384547
6b6b4d49
90928c89
aaaa9596
bbbebdbc
9c9cadad
94969796
87858b8c
9c9c8b89
a5a4a7a3
a0a2a3a4
9491a1a0
4a484b4d
62625555
83827573
767a7e81
6b6a6c6b
79797572
6b6c7272
61626767
48495858
6a694d4c
93948689
abaa9999
adacb7b6
9d9e9e9d
a8a8a3a6
9b9b9f9d
b0ae9e9d
b0aeb3b5
aaacacac
9f9da7a7
48464c4e
63665355
82837376
78787e7e
6c6e6b6d
7a787572
6b6c7675
65656a6a
45455a56
6c6c4b4a
96938888
a9ab9799
aeaeb5b8
9a9c9ea1
a8aba3a7
99979b9e
afb09f9f
b1b1b2b1
a9aaabab
9e9ea8aa
8d8d6a6d
aaaca3a3
9c9caeac
76767e7e
6c6b696a
71736d6f
6b6b6f6f
73747371
4a4a6666
57573d3f
908f7775
a2a29899
9494a5a2
9f9e9494
b4b1b0b0
9898a3a0
a8a89a9d
a8a9a9a9
b7bab0af
b3b4bcbb
8a896d6a
ababa4a0
a0a0acaa
74737e7f
686a6967
72726c6f
6e6c7270
76747373
4d4b6666
57533b3c
92937776
9fa09a98
9896a5a5
9d9c9593
b0b3b0b0
999ca2a1
a9a89d9d
a8aaadab
b8b7b0af
b5b5bebb
9599807e
acaba4a8
9696a7a3
807d938f
6468696d
77776768
78787878
7d7b7c79
4a4b696b
504f383a
92927475
90909795
88898f93
99999294
a8a7a9a8
97969a9b
a2a09a9b
a3a2a3a4
bdbcb0af
bfbdc0c1
97977f80
ababa7a7
9799a6a4
7f7d8f93
64676b6c
77746766
7c78777b
7c7b7879
4c4a6767
504d3a39
8f927372
93929597
8b888f8f
9d9d9495
a7a6aaa8
97969b9d
a1a09c9d
a3a3a5a3
babdb0ae
c1bec2c3
9c998c8e
92949a9c
7e7b8587
777b8f8f
6d696a6a
8b887578
86898c8d
797b8380
4f51686a
55554041
97987d7e
918e9ea0
83818989
979a8e8f
a4a3a7a9
8b8c9998
83808483
8b898386
aba99a9a
adafaeae
999a8b8b
96969e9d
7c7e8585
777a9291
6a696969
8b8b7779
88888a8d
7a7a7f83
4f536868
55564044
98987c7c
9190a19d
8281898c
97989090
a4a4a9a7
8c8a9699
83828483
88898384
a8aa9d9c
adafafb1
8e8c8985
7e7f8d8b
6f707575
6d6d8887
68665d61
76756665
8083807c
7d7d7f7d
65647579
403c4b4b
78785555
9b9d9490
817e8e8f
88887f82
a3a39a9b
8c8d9b9c
6d6c787c
70716a6a
8a8b8381
8e8d8d8f
8f8f8888
7c7f8e8b
6f6e7474
6b6e8688
65665f61
73766763
83807f7f
7f7f7f80
62627575
3c3e484b
79795252
999a9492
7f7f8b8d
8887807e
a2a49a9c
8a8a9f9d
6f6e7b79
736f6d6d
8b8c817f
8e8f8d8f
78787172
72747e7c
7b777274
65657877
64605c5c
888b7175
8e909594
81808589
67667575
4d4f5556
83835e5e
a7aa9d9d
6e718a8b
77786968
a0a09390
81809997
56596969
56564f51
6d6e6566
76747073
75757471
73737c7c
77787073
63677777
6360595a
898c7375
8e909595
7e7d8885
69657874
4b4b5455
82805d5d
a9a89e9c
6f708a89
78776667
9c9d9293
7f809998
56576b6c
56555152
6d6e6265
7674716f
63656567
73736e6f
93908585
6b6f7171
5e5e6464
8c8b6e70
94969696
787b8786
73717474
67646d6e
81846b6a
a8a69ea0
61617c7f
7171595a
9c999290
82809595
5d5f7072
4b4c524f
62665757
7a7a6e6e
62636465
72726d6e
90918584
6b6d7273
605d6261
8b8b6d70
95959698
7a798887
73727474
68676c6c
83816b6b
a8a79ea0
63637d80
75755d5d
9c9c8e8e
81839798
605e706f
4a4c5351
63645659
7976706d
767a7373
74747f7b
79766e6e
82807e80
5a5a6a6d
807e6667
89888c8a
7477807e
7d7e7573
767a8082
777a6d6c
9d9e9c99
5f5f7172
8182605f
9e9d9b9b
7d7f9190
61637173
4c4b5858
69685454
88867c7b
7a7a7375
74747e7b
79797272
8180817f
5a5b6a6d
7f806666
898a8b8c
76738282
7a7c7676
78787f7e
76776d6c
9b9c9c99
5e5e7073
8180625f
9e9f9d9d
7e809091
6360716f
4b4e5857
69665456
87857a7b
65666565
73726f6e
8c8e7b7b
8d8d9598
59597072
67635a58
75787072
6c6a7374
73756b6b
6d6d7776
5f5d5756
8d8f8282
61626b6d
90906c6e
9f9ea4a1
7f7f9391
67647574
58575a5a
75786061
91908c8d
65676663
73747171
8c907a7b
90909795
5b5d706f
67645a5b
79767072
6c6c7474
73726c6d
6a697475
5f5f5759
908c8185
63626b6c
8e8f6d6a
a0a2a1a3
82809490
65657372
56575e5b
78756162
91918a8a
69687272
73756a69
a1a3888c
9494a6a6
64677675
5e5f5f62
64646463
6a687073
65656d6c
6d6e6769
7e806c6b
8c8b8483
63666f6e
7e7e6965
95949192
7e819090
59596d6a
5a5a5654
7f7d6b69
93909193
68697173
72736a6b
a0a38a8b
9494a6a2
66657778
605e5f5f
66636466
696c6f71
63646a6a
6a6c6769
827e6a69
8c8b8582
66667170
81816769
93959090
817e908c
5c586b6e
56585654
7f7e6b69
918f928f
82809192
76767673
9a9a8a8b
8e8f9c99
7e7e8181
6f6e7b7d
61626466
81817876
80838888
8f8f807e
a7a89497
92939a9a
5c5c716f
59585250
77786565
79778383
49485f5c
55564645
85876f6f
8b8b9194
827f9191
7a7a7573
9d9e8b8c
8b8d9b9b
807e8380
6f6e7d7a
63636864
807f7874
80808787
8f907f82
a6a89497
9090989c
5d5d7373
57565151
7a796768
76788382
47455c5e
59564545
8688716f
8e8b9094
a5c30114
3fd410e2
00003e66
3e660000
06003666
65ffc666
00000000
0da14000
fe800288
0dac2000
7c6a2c60
107ea074
36924288
2aa6909c
9cba8cb0
d8ce04c4
6ae208d8
34f6baec
1873af50
00000000
00000000
a8a5a8ac
888b9b99
74737d7a
74757475
97948380
a4a5a8aa
8b8f9b99
6d6c8384
3331494a
40432e2e
76755c5c
94958484
adafa0a3
8e8da8a9
4444686a
47463838
77795d5d
908e8988
8e8f9290
80818d8f
a5a6aaa9
888a9998
74757a7b
74737473
95948083
a3a6a9aa
8d8b9b99
6c6b8383
2f2f4b4c
3f432f2d
74755c5e
95918183
aeb0a0a3
8f8ea8ab
42426a66
46483838
787a5d5d
8f908886
8f8c8f92
7e818d8f
a7a9adad
837f9599
6f6e7574
7e7e7879
abaa9291
c4c6c0be
aba9b6b4
7d7a9292
42445b5b
494b3c3e
6f6f5f61
87887c7d
abac9897
a5a3b2b2
54557c7e
52554446
7e806d6c
8e918a8b
9e9d9494
a1a4a8a9
a8a5acac
82809596
6c6e7272
7d7d7877
a8a89093
c5c7bdc1
aaa8b4b4
7d7a9392
44445859
4a493f40
72726361
86887c7a
abad9498
a4a6b6b2
56567d7e
52514646
7f7c6b6c
91918b8c
9f9d9896
a4a3a7a6
b4b1b3b4
7d809d9c
6463696a
86867677
a0a19493
c4c1b1b3
afb3b5b7
82839394
5b586664
5b5c5754
72736f6e
6f6f7172
91917977
a8aaa7a7
74769296
76736969
9a9b8c89
9c99a3a3
9b9d9797
bab8acaf
b3b5b7b5
7f7f9e9c
62656868
85887675
a1a39193
c0c1b2af
b3b0b5b8
82849291
59576567
5c5e5557
72736f6c
72727474
90917878
a8a6a5a6
74779695
75746b67
9d9d888a
999ca3a2
9e9d9899
b7b9afac
b6b5b2b5
8183a0a3
6160696a
7676706d
82827b7c
a8ab9591
b0aca7a5
8e8e9a97
6f6e787a
6766666a
6f716c6e
6467706e
706f6160
a4a18d8d
9a99a4a3
8e8f8d8e
a8a79999
a6a7afac
9d9b9d9b
b1b1a6aa
b7b7b2b4
8084a2a2
62626b69
75786f6d
82837b7d
acac9495
b0aea4a4
928e9996
716e7878
68696a67
71726d70
6766706d
72705d5e
a2a58a8e
9698a3a4
90918e8f
a6a89c98
a6a4acae
9b9c9c9a
b2afa9aa
bbbbbabc
8e8ea7a7
70737e7b
72707274
7474716d
8589787a
96988586
8a8b928f
7a787e7e
9393827f
94939b9b
8a888e8d
5e5c7675
80825154
9c9b9193
92969d9d
9e9c9594
a2a2a7a6
91919798
8f8e9191
b7b9bcb8
8f8da7a6
72747a7c
71737571
7173716e
89887a77
96998485
89899392
777b7f7f
9292807f
97969b99
8a8b908e
5a5c7575
82805453
9b989191
95949d9e
9f9b9496
a1a3a3a6
8e8f9794
8d909193
b7b9b7bb
a7a4b0b1
86879899
6e6d7679
7573676a
7d807977
7a7e6d6f
817e8785
77797f7f
7b7c7576
8b8a8686
80818989
59587576
696c4844
94947e7e
98949c9e
908d8e8d
9d9b9999
8d8e9896
6d6f7f81
b5b7babb
a5a7adb0
86869899
706e7976
75736768
7f7f797b
7d7e7170
7f7f8486
7a787f7f
7d7d7778
8a8a8988
807e8886
57567476
686a4746
93937e7e
98989d9f
8f908a8c
9b9b9697
8a8b9798
706d807f
b9b6bcbb
b9b7b8bb
9393aca9
78788081
81827374
82858787
6b6b6d6b
78797d7e
726f787c
6a686b6a
7e817676
74737a7c
5455686c
4f504242
84816362
96969493
86858989
75757f7e
7d7e8081
69696f6f
b6bab9b8
b9babcba
9692a9a9
77788181
82827474
84868685
6c6f6f6f
7c7b817d
7271787a
676a6767
817d7472
72737a79
54516c6c
4f524242
80846361
96969397
83848686
78778080
7c7f8280
6c6a726e
bdbebbba
c1c0c1c1
9b9bb5b1
82818685
91928182
8a899291
66676e6e
6d6b7b7b
5c5c6163
68695e5d
7d7e7473
716f777b
56575f5f
4f4d4b4a
7d805e5f
9c9d8f90
8f909395
68687272
82827e7c
7e7e7e7e
bfc0bebb
c2c1c5c3
999ab1b2
827f8785
90928081
8b8c8f91
69666e6e
6a6b7c7c
5a5b6364
68665c5c
7f7d7272
73707978
5857625f
4c4b4b4e
7d806161
9a9d9092
93929594
6c6a7274
81817e7b
7d7b7f7d
b0aeb2af
aeadb3b1
9596a3a3
8b8b8d8c
94928f90
8b8d9392
76787b7c
5e5c7a77
4c4c4e4f
7b786361
88858989
6d6f7878
5f5c5c5e
53545e5e
81826868
9b98908d
94949698
706e6465
9897878a
85859291
b1aeb1b2
afb1b4b2
9698a3a7
8a8a8c8b
93958c8c
8d8b8f93
79757e7a
5c5b7976
4b494b4e
7b775f5f
88868989
6e6e7876
5d5c5c5f
53545f5e
8480676a
999a9191
94969894
6f6c6765
95998b8b
88869194
a0a1a6a4
908c9595
8a888887
8f8f898c
918e9094
85838588
8381807d
5e5e6565
62615a5a
7a766b6d
79758180
6666716f
65636464
635f696a
85877977
8e8e8888
898a8789
6e6f6463
9ea28a8e
83879b9e
a29fa6a6
8d8e9495
88888787
8f8e8c8b
90909094
86828886
80807d81
5c5f6665
61625b57
777a6b6a
7577807d
63646f6e
66646565
62606a68
84847677
8b8a8585
8b8c878a
6f6e6263
9ea28b8d
87879b9f
88889898
6a697574
79756868
95958b8b
8b8e9895
80807e80
7f7c777a
69696d6c
76746d6a
827f7e81
6b697677
5c606163
5d5e5e5b
6d6d6364
817e7e7f
71737c78
736f6c6c
73756767
9c9a8887
7b7f9695
8687999a
66667474
77776967
9192888b
8d8a9896
807e7f7e
7d7c797b
6a686c6f
76786b6b
7f7f7f7f
6b6d7a77
5e5f5f5f
5b5f5c5b
70716563
817d7e7c
7174787c
70706d6e
76746767
999b8787
7e7d9897
7b798b8f
5c5a6565
74735e60
9c9b8c8c
8f92a09f
7576807f
6a696b69
605d5c5d
6f706864
79797d7e
6b6c7474
6263625f
686b6264
7171706f
6d6a7474
61626a6a
5c5c5858
767a6768
a09f9290
81809b9b
7c798c8c
5e5a6864
72715d5e
999a8f8c
8f919f9e
78797d7d
666a6967
5f5e5b5d
706e6465
7b7d7e7d
6a687576
61645f62
69696665
73707072
6e6c7775
62616968
5c5a5756
77776a68
a2a09393
80839899
75757e7f
63636767
797a676a
9a9b9291
9496a2a2
6d6f8585
4b4d5552
5d5c4d4b
817e7170
7c7c8586
6e6b7776
64686664
6a6c6668
6565706d
57566062
62636061
5b5b5c5c
817d6363
95938e8e
86848c8a
73747d7f
63656968
7a7c6a67
9b9a9093
9492a3a1
6d6c8383
4f4d5552
5e5c4e4d
7e7d7471
7b7f8485
6d6e7373
65666866
696a6768
65666f6e
58586062
61626261
5a5c5959
817d6264
93959090
85838b8c
6b6f6f6c
6d6d6d6d
83827577
93968c8c
9292999b
68668484
40444c4a
63644b47
92928381
86859697
6f717a7a
6b696b6b
68676764
59586466
51525153
6e726765
62616b6a
82816665
a5a79a9d
80849796
6f6d6c6d
6f706b6d
7f7f7475
93928c8d
91919b9d
696a8687
40414c4c
67634847
92948083
88859596
6d70797a
696b6b6a
66646466
5c5a6767
51525254
6e6e6463
64636d6d
83826568
a4a79e9e
8182979a
70736e6e
7a7c7375
8b878284
888b8989
86858e8e
6364817d
4c4d5350
68685150
9e9c8484
9191a29e
7d7c8682
79797d7f
676a706f
605e6363
55535356
7a776b6a
6d6e7d7a
7f7e6c6e
a2a39797
78799796
6f716c6e
7c7d7773
8a898686
8c898a8a
84858c90
61638181
4a4d5051
6a695350
9f9c8687
92929ea1
7e7c8483
7a787e7d
6b696e70
5f5c6666
52535554
79776968
6f6d7a7e
7e7f6c6e
a2a29696
79789393
77767d7d
7f7f7575
9a9d9291
9191999b
7e7e8989
66677878
5e606260
6d6c615f
94948080
94929c9f
8c8e8b8a
8d8b9191
817f8183
76787d7c
605e6969
72716b6b
77797f7f
7c7c7777
9b9b8f90
7a7b8e91
76787979
7e7e7775
9d998f91
91909a98
7f7f8b88
64667779
5f616261
6e6d6261
9795817f
94959e9e
8e8e8c8a
8a8e9092
7f7e8280
75787b7e
605c696a
74726b69
7879827e
807f7b7b
97978d90
7a7c928f
5e5f6b68
88886b6b
a0a1a09f
81829896
5b59736f
4c4d504c
7e805e5f
b0ada0a0
8a89a2a3
73737877
5d5e7170
47484b4d
6b685a5c
81827a78
97968c8b
9a9d9b9f
8e929393
a2a19593
9b98a5a2
72728687
5d5d686b
8785676a
a19e9d9c
81849794
59597370
4f504e4d
7f7e5d5f
b1ada4a1
8987a0a2
73727676
5d5c706f
4a484b4c
6b6a5a5a
80827879
95978d8f
9a9d9d9d
918f9294
a2a29697
9b99a5a2
73718587
76778d8d
88847274
9797979b
6f6b8c8a
44445956
44443d3d
7a7a5859
9a989694
70748a86
79766a6c
77777e7d
66686d6c
7a777273
898d8480
86888c8e
6e6f7b7d
6b6b6a68
7e7d7474
82858787
75767e7e
78758e8c
86847172
98979997
6d6f8989
41415758
41443c3f
78775b5b
9a979597
71738a87
78776d6d
74777c7d
66646a6a
78776f73
8c8d8380
88868b8b
6f6e7e7d
696b696a
807e7374
83848683
72767d7d
9d9faead
8b878e8b
82828b89
4b4a7070
23243431
514f3533
8d8a7678
7c7b908e
5a5a6764
7e7f6768
878b8a8c
8c8b8787
989b9596
9d9d989c
7f7d8e92
5f5d6563
6d6d6361
7e7c7476
868a8582
8789898d
9b9bb0b1
87878b8c
8382888a
4b4c7270
22213331
4f533636
8b8c7875
7a7e9192
585a6566
7f7e6564
8b888b89
8d898887
9a9c9695
9e9e9c98
7c7e8f90
5f5c6565
6c6e635f
7c7c7475
888a8582
88868d8c
a19fadae
898b908f
84838887
52547273
34353c40
71745452
98959092
66668787
413e4a4b
66634949
84837a77
938f8987
aba99e9f
aaaaaeaf
7e7d9293
595c6464
64635959
7779716d
8b8c8484
98989598
9e9dafae
888a8f8f
82838586
55517474
35333f40
70745350
99999192
66668a88
403f4a4b
6662484a
87867b7b
8f928a8a
a9a99b9f
a8aaabaf
7c7e9594
5b5a6462
67645b59
78766d6d
8d8e8082
9c999897
83878b8c
83828080
7d807c7b
696a7979
4e4d5656
82836c6d
91939a98
59597d7b
3a3b4041
66654949
8d908181
95918d8f
bdbda8a9
aeaebdbc
82849293
6a676d70
7e7c6c6f
9899908f
9b97999a
9b9d9b99
83848a89
82828081
807f7d7c
6a6c7a7d
4f4c5557
84826a6d
8f91989a
595a7a7d
3b3b4043
68684848
918d8283
91958c8c
bfbca5a9
b0adbebb
81819396
696b7170
7c7c6d6e
95968d91
999a9b9b
999d9a9c
5c5b625e
706f6063
7d7c7374
78767c79
67666767
8d8a7e7f
7b7e8c8d
595d6c6f
403d4d4c
5a583f41
8d8c7a79
989a9192
c2c2acac
a5a9bbb9
9796989c
87869396
8b898384
a4a59e9b
a4a0a4a3
a2a5a29f
5a595e61
6e6c6162
7c7b7374
7876797b
666a6669
8a8b807c
7e7e908d
5b5c6d70
413e4a4c
58593e3f
8f8b7a77
98989393
c1beaeab
a6a9b9ba
9798999a
88899693
8d898382
a4a69d9b
a4a1a6a3
a2a5a3a0
94957c78
a9aaa7a7
9997a5a7
7f7c7e80
6b6a6b6a
77777370
6c70777a
63676a6c
4f4d6060
55594645
8d897272
9b9b9397
b7b9abaf
9d9cacab
a8a79b9c
999dacaa
9f9f9799
b4b0adad
abadafae
aba9a8aa
94957a7b
abaca6a7
9699a7a8
7e7f7e7d
68686d6e
77787072
6e6f7b7a
6465686a
5151605d
58554646
8a8b7675
9a9a9593
b8b9afaf
9a9dafaf
a5a89e9e
9b9aaaaa
9f9c9b99
b0b1acaf
abaaaeb0
aba9a8ab
97978887
98989b9b
817e8987
7c7f827f
686c6866
74746b6b
6f6c6f6f
7171716e
5b596d71
47494643
7e816064
9d9c9695
a4a2a1a2
96969595
b0b0a09e
9f9fb3b3
9a9b989c
adada8ab
aeb1aca9
bbb9b8b9
99988889
98969c9d
7d7d8788
7f7b8180
69686966
71736a6b
6d6c7070
71737170
5a5c6d6e
49454643
7d816361
9e9c9595
a3a4a4a3
98979495
b3b39e9e
9ea0b3af
9c9a9c9c
aeabaaa9
afb2acac
b9bdb6b8
8c908587
7f81908c
72707775
85899292
67696e6c
74726365
7a7a7475
7c7d7777
5d5b7575
403f4545
7e7e5d5c
97969094
8f919391
94948a87
b0af9b9b
9b9caaaa
9d999796
a3a5a3a1
b0ada4a4
c0c2bbbc
908d8985
83838d8e
716f7775
86859192
67696e6e
70726466
787a7776
7a7a7979
5a5d7275
41434244
7b7c5b5b
97969291
91919491
93948b8b
acaf9c9e
9d9ea6a6
9d999a96
a3a4a3a1
adaca5a5
c3c1b9ba
78777676
74757e7e
78757272
81809996
676b7373
6e6a6767
72737474
74767172
6e6c7778
43435656
85826360
9a9a999b
8b8b908e
91918383
aba79a9a
9597a2a3
89898c8e
89898586
9a9e8f8e
afb3acad
78797979
74757d7d
78767471
7f7f9996
67687373
6a6d6767
74737274
7373726f
6c6b7678
41435855
85866261
9c9a9b9c
8b8a908e
90908384
aaa79798
9796a5a1
86898e8d
87878986
9d9b8c90
afb1aba9
6565696a
7572706f
8f8b8381
8988918f
6c687679
6e6f6666
81827f7f
7f7c807d
71707d7b
41425958
8a8b6b6a
a3a4a3a0
8b8b9797
8384807e
9d9e8d8e
9c9da2a2
7a7c8b88
6f6c6f6f
83837575
9490918e
66676c6a
72727171
8e8f8382
8b8a9092
6b6a7675
706d6a68
82827f7b
7c7d7c7e
6f717c7a
4545595a
8b8c696d
a5a3a0a2
8b879494
85847e80
9d9f8b8f
9b9ca2a4
7a78878b
6f6e7171
83827475
94938f8e
77737273
74737b7b
7c7a7274
8482817e
69696f6e
73746868
88898183
81818586
6f6f7b7b
4b4c6060
88857070
afb1a2a3
8687a2a1
69696e6f
95937d7b
9c9ba1a1
6e6e8585
55535959
67685c59
77767473
74767471
7576787b
7c7d7375
83857f7d
67696f72
71756b6c
8a888481
81818686
71717a7c
4d4e5f60
88896f72
b1aea5a2
8784a2a1
6c6a6f6f
96977b7b
9999a29e
6f6d8585
57565b5c
6a66595c
75737276
91918a86
888b9094
73747b7c
7b7a7271
5f616868
6a6e6467
85867c7c
83848886
76798181
5754686c
75746465
b0ac9798
7778a2a1
5b5c5d5e
91917879
94939e9c
69697e7d
4c4e585a
58544c4a
69696263
8f8f8889
89889292
73767979
787b726f
62606464
6a6e6668
84867e7a
81828888
79767d7f
57556c69
76746764
acad9796
797aa4a0
5a5d605f
93957979
95969b9b
6d6a807e
4d4e5a58
57544e4a
69696665
7b7d7977
7f7f827e
71746c6f
71717978
5f5e6564
75786367
94938b89
868a8f91
78757d7e
60636f6c
60635557
9c9d8282
6b6d9799
5d5f5c58
9c9c8284
91949c9b
71728281
54546164
5555504d
71756566
7e7f797b
7c7f8181
72736d6f
6f6e7876
5c5f6566
77786466
96968d8d
88899093
7977817d
5f61706f
605f5654
9a9d8286
6a6d9695
5d5f5959
9d998184
95929e9a
72728082
55576565
55564f4d
72746764
6a676a68
74776e70
85847071
96938c8c
5e607b7a
54535053
676a625f
67696e6e
5d616363
59595e5c
58575052
8d8c7978
65688b8f
6a6d5e5f
a7a89493
8e90a19e
6f727b7e
595a6260
5b5d5451
81806e6f
69686866
75736d6e
84837372
94958c8f
60607a78
55535054
68686361
67686e71
60605f62
595c5d5f
5b595150
8a8b7778
66688d8c
6a6e5d5d
a5a49494
928fa0a0
716e7e7a
5c5b6161
5b5d5451
80836e6e
62646a6d
73746867
9a9c807f
9ea0a3a3
65657c7c
57575d5e
64645f61
696a6a6a
5e626564
6060605d
67675f60
8182777a
676a8685
6d6b6564
999a8c8b
92939899
6f737f82
58586262
6868595a
8f8c7c7b
6262696d
70736868
999c7d7e
9d9da2a1
63667d80
59565d5b
64625f5e
696a6a6a
615e6363
60625d5f
65656160
82827a77
6a698885
6d6d6766
9b9d8c8b
9193989b
71728082
5b5c6062
6767585a
8c8e7f7b
a5c30114
3fae1022
00003eb8
3eb80000
5c00399a
11ffce14
00000000
22594000
fe800290
0fa02800
206a2660
727e7e74
0692da88
fea6729c
a4ba80b0
1ace64c4
64e2fcd8
4af620ec
7c771b64
00000000
00000000
9d9aa0a0
7e828f8c
6d696e6e
696a615e
8f8d7577
90929393
7f7d8789
4945696a
29293030
5f5b3d3d
87877c7a
9ea09694
a1a1a5a2
75749092
46465a5b
52534546
7d7b6766
8e8d8d8b
79798486
7273797d
9d9d9e9e
7f818e8b
696a706f
6668615d
908e7675
91919391
7f7f8b88
47456667
27262f2f
5b5f403d
8b887b79
a09e9596
a4a3a2a1
77779190
4646595b
50534848
7c7e6664
8c8c8c8a
7c7a8382
71717c79
9c9ea9a5
7f7e888b
76787171
7f7e7171
acac9795
a5a4adae
8a8b9796
5b5b7879
2f2e3f3f
504f373a
7a786d6e
97958b8b
afb0a9a6
8483a4a3
42425f5e
4f523f40
7e7c6668
90918c8b
8f939190
82859392
9d9da8a8
7e7b8989
75767272
827f7371
a8ab9493
a2a5acac
898d9997
5b5b7a7b
2e2d3e3d
51523a38
78796d6c
95988b8a
afafa6a9
8386a4a3
4243615d
50514240
7e7c6969
9392898a
928f9094
85859193
9b9da9a9
75718385
73766a67
8d8f7c7e
b7b6a4a1
bcb9c1c1
9e9eaeaf
686b8586
43444e4b
5a574643
75726e6f
8686807d
aeaf9b9d
979baead
57567573
615e4f4f
89877776
928f9290
a0a1989a
a4a5acac
9d9ea8a8
72738283
75746a68
8d8f7b7f
bab8a1a1
bcbac5c4
9a9cb0ac
68698582
40424f4f
585a4343
73726d6c
85877f7f
acac9d9e
9b99adad
56587375
60615251
86897774
8f938f93
9e9f979a
a2a5a9ac
a3a3b3b4
6d698482
71745e62
8c8f8183
a8aa979b
b7b9bbbb
9e9fb4b4
77738988
5c586161
68685a59
70727675
6e6e726f
93977d7e
a3a2a3a3
78758c8d
7f7d7273
a2a29091
9c9ca2a3
9ea0979a
b6b9b3b2
a3a4b5b4
6d698184
7472625e
8f8e8280
a6aa9797
b9b5bbb7
9ea1b2b0
7375888b
5c5a5f5e
67655957
73747475
6b6d6f6f
97957d7c
a4a0a6a6
76758b8b
7f807374
a19f8f93
9a9ca5a6
9d9f999a
b5b9b0b3
a6a7b4b8
716f8688
6b6f605e
78797575
8d8c7d80
a2a2a29f
9f9ea6a9
89869594
6e717573
73777779
87867a78
85848988
6b6c7d7a
514f5054
85856c70
91929595
aaaa9d9b
a5a2b0ae
9d9a9897
acaea6a9
a6a6b6b6
716d8686
6d6b5e5f
78797777
8b8a807f
a3a5a09e
a0a0a6a8
88869393
71717172
7377787b
87857a7b
8483898a
6c6c7d7c
4f505251
8384706e
95949897
a9ab9c9b
a3a4afac
9d999799
afada8a6
ada9bbba
84849090
72747273
6d6c7271
73736e71
8280817d
96968f8d
9b9c9c9f
7b798a87
68696f6e
76776767
7b797d7c
61657072
4a464f4d
72715958
92968a89
a09c9694
a09fa6a7
8f8e9491
8b88908f
aca9b9b7
81809093
75757274
6d6e7374
72756e6f
8382807d
98968b8d
9e9a9c9f
7c7c8a88
67676f70
76756769
787b7c7c
65647173
4a49514d
70725756
93968d8b
9f9d9793
9e9ea6a4
8e8e9594
8a8c8e8e
b1b0b7b6
a19ea8a6
78788a8d
6767706d
76777472
73717b7e
84837577
a5a69d9a
86849a9b
5d605b59
77766b6c
79767f7f
5c5c6a6b
4e4c5556
73705858
94928789
8c8f8b8c
6a6b7a7b
83827c7c
7d7d7e7e
b2afb9b6
a1a0a8a8
7b7a8e8a
6667706e
7a767573
70737b7a
83867376
a9a89b9d
85849d9d
5d5d5b5a
79776c6c
77787c7e
5f5f6c6d
4e4d5252
72725755
9293878b
8d8c8a88
6c6b797a
81837c7c
7c7e8082
b9b8b9b9
b1b1bcb9
81819d9c
73737976
87878381
74748485
78756e6a
a8a69292
8e91a6a5
66624f50
86867d7d
76758280
5d5c6868
595c5d5d
78755d5f
8f928a8b
85868682
6c6d6e6e
98968784
87879495
b9bab8b9
aeb1b9ba
8180999a
7174767a
86857f81
75768483
76776d6c
a5a78f90
9292a6a7
6266504f
87887d7c
73778182
5f5c6967
595a5f5c
7779605d
928f8a8b
82868584
6d6d6f71
96968884
87879193
c2c5c0bc
b7b6c3c2
85859f9e
807d7e7f
9192908e
78778b8f
6e6c6869
9fa18485
9b9da6a7
6d706362
7b7e7c7c
6c697576
66666566
67656764
7e7d6d6c
99998486
95919492
6e6f6c6a
9d9d8887
88879d9c
c1c2bfbe
b9b5c1c1
8888a19f
7e80807e
92918f8d
77788e8e
6e6d6c6b
a19e8486
9a9ea6a8
6d6d6565
7e7f7979
6c6c7373
63666563
63656665
81806e6d
9b9d8585
91949395
6f6b6b6c
9fa08a88
87859b9e
afb1afae
a9a7aeaf
8f8f9a9a
8c8d878b
94929496
83808c90
78757779
90927e7e
9b9c9d9b
817f7778
73747c7e
61626a66
5b5b5c5f
6c6b5f60
7e7d7976
9899797b
97959694
75726767
9a9c8485
7e7e9597
b1b3b1ad
a9a7b0af
8c8c9a9b
8d8d8988
91929394
80828f8d
77767b77
938f817d
9a9c9d9c
7f807975
74767d7c
60606a6a
5c5d5f5b
6b69635f
7c7e7975
9b977d7d
94969396
72716b68
9b9b8383
7b7b9697
9799a19f
888a8c8f
8a8c8485
93918c8c
8989918f
817e8686
7b7c8281
7f7d7575
8f908385
8a878c8e
72757e7c
5b5c6667
4a495152
686b5854
84847b7d
8b8b8689
8e8e8989
78756465
a09e8f90
83839b99
9597a0a0
8a8b8e8f
8d898888
95948e8b
888b9292
7f818485
797a7e80
7c7c7578
8c8e8587
89878c8c
75747c80
5c5d6767
4a4a5251
6b6a5557
86847e7e
8a8c8a86
8e8e878a
77756468
a0a1918f
7f839b99
78778b8a
6a6a696a
88887173
96999193
81828d90
787a7c7f
74747a7d
6c6a696b
7b7a6e6f
7d7d8283
62627276
5b5b5f5e
5e605b5b
75756667
7e7d7d7d
7072797a
74736e6c
7d7d6161
92938f8b
85838b8a
74778c8b
66676767
87877474
98969191
83838e8d
7b7a7d7e
76767a7c
696a6869
7c7d726e
7d7c8184
61657374
5d5d5e5f
60615a5c
75736865
807c807f
70717a76
73726b6b
79796460
93958f8f
8584898b
686a7e7c
5d5f5e5b
8c896c6e
9ea2999b
82839695
6e6b7877
60646768
63635e5e
74746a6d
77777e7c
62607474
64616063
6c6d6665
73746f71
6b6d7173
5c5d6664
5f5c5759
82816a6a
7d818283
7c787576
66687e7c
5b5b5b5b
898a6f6e
9fa09a9a
81839296
6d6e7b78
64616868
64625f5b
74766c6d
7879807d
64647174
62635f5f
6c6b6765
73736e72
6c697470
605e6765
5e5d565a
83826a68
81818281
7c7c7578
6a697775
64686062
8c8c7675
a3a29a98
88899996
5d5c7576
4e4d5250
6a6b5856
81827a7b
76778184
64647171
67656468
6f6e676a
66666b6b
5b595d5d
60625e5e
5c5a5a5b
87856465
94929392
8184878a
696b7775
67666462
8c8c7272
a3a49898
898a989a
5f5c7776
4d4b5150
6a695456
81807879
78758482
66657174
63646866
6f6e686a
67656a69
5b595f5d
62615e60
595b5958
84876766
90939392
85848789
6a6c6c6d
71746a6a
8e8c7c80
9c9c9093
89889495
55557072
48444345
75785757
97978b8e
7b7a8f91
6d697173
64656b6a
67666666
56576160
57585354
706f6869
615e6b68
8988696a
a5a59f9f
7e809494
696b6d6f
72756d6b
8e8d7c80
9f9c9293
8b889493
57567170
45464645
77775759
99998b8c
7b7d8d90
6a6c7271
6665696b
67666367
57595f61
56555351
6e6f6867
60606a68
8a8a696b
a3a39fa3
7e7f9396
76747072
8383787b
8b8b8987
91918a8a
8686888b
54576b6a
4c4c4c4d
7c7d6261
a5a39395
8a8a999b
7a7b7c7e
73707a7a
69666c6b
5a5a605f
595c5250
7a786f6d
6b6c7a7b
83836d6f
a2a69c9e
75759393
73747171
83827a7a
8d8d8688
90908888
85848b89
54576b6c
4f504d49
7c7d6062
a2a19696
8a8b9b9b
7d7e7f7e
6f6f7a79
69696969
56565f63
595b5454
797b6e6e
6d6d7b7a
80826d6f
a3a69c9b
78779293
635f6864
8b8e6e72
adaba8a4
9694a4a4
71718386
63656966
81836d6f
b6b39fa0
9594b1ae
6b6b7978
53516668
2f334142
54523f41
7a786b6b
9c9a898c
b0b2a8a7
9f9faaab
9b989897
a7a3a8a6
81819896
635f6868
8b8d6f6f
aaa9a6a8
9495a7a7
71708685
62646766
83856b6f
b6b6a0a2
9696b2b0
686a777a
51526965
322f4144
5254423f
777a6a6a
9b9d8c88
b0b1a9ab
9f9eaca9
9a9c9595
a6a6a5a4
81809999
62637171
898a6a6a
9e9c9b9d
7e7f9595
59576e6c
4d494e4c
78765c59
adab9997
8a8ca4a0
73737775
68657875
4b4a5856
66655857
7e7e7676
92918a89
96959596
8789918d
90918987
9b9e9c9c
807e9291
62617171
898a6c6c
a0a09d9c
7f7e9292
59586f6d
4c494d4a
79765c58
aaab9a9b
8989a3a0
73747775
68687679
4b4a5757
6967585a
7f807573
8e918b87
93969794
8b878f90
93918886
9a9d9c9f
807f9090
7f7d9190
8688787a
96939895
6a688784
3d3f5453
42453a3a
79785c59
94989091
70738886
75756a6a
7e7e8180
6c6c7175
7b7a7475
898a8281
89898f8d
73717e7e
6966696a
77776c6b
88888082
7d808181
7e7d8e8e
87897677
94969798
67698685
3e3d5153
46453b3e
76775c5a
96969090
70748585
74736a69
7e7f8184
6b6c7575
7c7c7272
8c898485
8a898d8f
72747d81
68696c6a
777a6d6c
8484837f
81818382
9d9aafac
8c8a8e8b
84828989
4f4e6f71
24273334
51513938
8c8d7775
817f8e8e
55556366
74735a58
8a878887
88878488
9c999390
a0a09c9d
84889796
615d7171
64625e5a
7a786f6e
88877d7d
8e90888b
9b9eadaf
8c898f8f
83828789
4f4c7370
28253736
53533a36
8d8a7477
7e818f8e
56596465
75745958
89878485
87898684
9b9c9190
a19d9b9c
8584979a
5f5f7370
62645a5e
79797171
84857d7b
908e8988
9e9ca7aa
8c8c918d
83848786
56587578
3a384143
74705450
99979191
6c6f898c
3e415050
5e5d4142
84877572
908c8989
aaa7989a
afabb0b0
89879d9d
5c5b7072
5e5e5b5c
74776e6e
88877d7b
9c9d8d8e
9e9da8a9
888a918d
84838687
55557774
393a4042
74735351
99988f90
6f6e8c89
403d4f4d
5e5e4241
85877375
8d8e868a
a9a69998
adadaead
8a8a9f9e
5e5d6f71
61605b59
75776f6e
87877d79
9a9e8d8e
84808784
7f7f8181
7c7c7d7b
6c6d7d7d
5352595d
83826c6b
95919a97
625e7e7f
3b394545
5e5f413e
92917b7e
8f8d8c8f
b6b9a29e
b7b7bdc0
8a8c9ea2
6a6c787b
73776c6b
9998898c
a09d9d9b
9b9d9897
83838687
81828383
7c7d7c7e
6f6e7e7e
52525a5b
81826b69
92919799
60627e7f
373a4143
605d3f40
8f927f7d
8e8f8c8d
b7b89ea0
b3b6c0bf
8c8ca0a2
6a6c7a7a
77766b6e
9799898c
9ca09b99
9e9e9b99
97958888
9595999b
807d8584
7a777b78
6a6c686b
89897e7d
7f7d8b8b
5d5f6c6d
42434e4e
4f4e3c3b
8b8b6d70
92929194
bbbba8a7
b1aebcbb
9a9a9f9f
93939a99
86898989
a5a39291
a6a7a8a4
a6a4a2a1
96958787
93929b9a
7d808385
7878787a
6a6b6c6a
8c8c7c7b
80818c8d
5f616d6d
45415050
4b4c3d39
8b8b6c6e
95929392
bcbba8a6
b0b1bfbd
9c9ba2a1
94939b97
89878588
a5a59191
a7a3a8a8
a3a6a2a3
8a8c8487
807e8c8a
797a7677
7f807f7d
696c6c6c
76787170
706d7878
66686c6b
57566360
4d504a49
87896c6d
98979696
b2b4a6a7
a4a1afb2
a2a09a9c
a7a4a8ab
9b9a9b99
b6b6a2a1
aeadb2af
aaabaaa9
8d8a8486
7e7e8b8a
7c797377
8180807d
6a6b6d6c
78747272
6e717977
6569686a
53576061
4d4c4947
86886a6c
99999696
b2b6a6a8
a2a2b2b1
a3a19a9c
a5a7a9aa
9c9c9b9b
b7b9a1a3
adadb1b0
aba9aca8
79757977
74747e7e
7e7f7272
7e7e7e81
686c6867
7270696a
6c707172
7373706e
60627272
42404a4a
77775955
9a99908f
a5a5a1a2
9396999a
aaa79c9a
adacb4b3
989b9c99
adae9d9e
acaca8aa
bcbab1b5
76767975
75767d7a
807f7275
7e808182
6a6b6a6a
7371686b
70707374
7371716d
62617172
3f424b48
78765758
9b9a908e
a4a2a39f
93979a9c
a6a89a9b
adacb5b5
9c9c989c
adaf9ca0
aaada9a7
babbb5b5
6966686b
77757073
8d8d9797
80808483
696b7270
73736d6a
71757577
6e6f6c6f
62626d6e
393b4a47
73745152
95938f8e
94929494
92908b89
a6a59998
a3a4adac
96999797
a7a89b9c
a3a5a4a4
bebcb4b3
68686968
74767172
8b8b9a98
7c7e8483
67676f6f
6f6f696a
74737573
6b6f6f6b
66656c6d
3a3c4a48
71745051
95938f8f
94929491
8e908c8c
a3a69999
a4a2adab
989a989a
a4a89d9c
a7a5a3a4
babab4b2
75747672
75747a78
7b7a7e81
86868585
69677275
6c6a6769
71717275
76757574
65647875
44434d4c
7b7a5557
9f9f9996
8d8b9293
8b8c8284
a29f9695
9c9caaa9
88869290
87888786
92928789
ababa4a2
76787272
77777c78
7978827f
84858485
67687472
6e6d6766
74717272
75757673
66657774
42434f4e
7a7c5757
9e9b9598
8c8c9493
8c898283
a0a29597
9c9fa6a9
868a9390
88898485
8e8f8b87
aaaba1a1
908f8687
86899191
72737576
86868f8f
6b6c7776
6a696667
74776f73
76747677
6d6b7775
57565e5e
817f6063
a9a79b9b
8c8e9c99
7f808484
94978786
9fa0a4a1
80809394
6c6c7577
79796f70
8f8f8d8c
9290868a
85879092
73747774
8a898e8e
6a6d7575
6c6c6669
73737170
73777578
6c6a7678
58555d60
83816361
a9a79d9d
8c909c99
80828482
9696868a
a2a1a4a1
80829493
6a6b7473
77767070
8e908a8a
99988689
9b9ea19e
81827779
8b8b8e92
6d6d7d7d
6b696a6a
7a787170
7579777b
77767a7a
6d717776
7f7f6b69
b0ad9a9a
8e92a8a9
6d6e777a
87897675
a09f9d99
7a769291
53576767
5f5b5657
76767070
96988a89
9e9ca2a0
81837979
8b8b8e8f
6f6c797b
69686667
7b787272
77757a77
75757679
6e6d7377
7f7c6c68
b1b09c9b
9290a9a6
6c6c7777
88877473
9f9d999b
78769291
57546467
5b5b5855
75747270
9092888c
88889291
86867b7d
8a898887
706d7a7c
6c6b6b6b
83827779
7f818682
7a777c7e
74787f7d
6a6b6366
aead8f8d
8988a9a9
5c5b686c
8888696c
9b9d9898
76728b8d
4f4e6365
4e4e4a4d
67665c5e
93918b89
8b8a9191
85837d7c
86868a87
6c6d7a79
6e6b6769
81847577
83838682
7a7b7d7c
75767e7c
6b6a6266
acae8f8d
8a87adac
5b5c696c
8488686a
9a9c999a
76748c8b
52526565
4e4c4a4d
6563605f
807d797a
7e7c7f7f
7370706d
81837576
5f626d6e
5e5e5656
71746d6d
6f6f7574
6c6d6a67
6a6c6f72
55575958
99977d7b
7c7f9fa0
5b5e6260
8d8d716f
9a979e9c
797a8e8e
5e5c6d6f
4a4a5251
67695b5e
7d7d7b79
7b7f8183
73746f70
81837878
63606f71
60605858
7474696a
6e6d7673
6c6c6869
6b687270
57585856
999a7b7a
7c7fa09d
5e5a6061
91917073
979b9c9f
7b7b8b8d
5d5b6e70
494d5452
69675c5a
696a6a6b
7376736f
81837073
94948988
6364797a
52555552
686b605f
69696f6f
61616062
5e5c6160
4e4e5153
87876d6e
75749194
66646261
9c9e827e
9896a2a5
74728889
5a5a6b6c
4e4d5856
71726161
6c696a68
7377706f
81857271
95978888
62637a79
53545352
696a6160
696d7071
60606261
5c5e615f
514f5154
87896e6d
75759193
65636163
9e9f7f7f
969aa5a5
74748789
595c6e6b
4e505957
73746164
