a5c30114
c0a40c42
00003eb8
3eb80000
15003333
40ffe148
00000000
4d124000
fe800280
10001000
ba80d480
02803a80
e8808080
b480ee80
1a805a80
a880b080
9a800280
9880be80
b7280440
00000000
00000000
7878918e
65646d69
79766767
b4b2999a
9599b4b5
7e7b8180
91938686
9b999897
83829194
87867f7f
96939292
787a8684
92947f81
b1b4a5a4
a0a3adaf
7b7a8787
7d7f7a78
6d6d7874
60615b5d
7e7c6a68
7778918e
62646c6a
76766768
b3b49d9b
9895b3b1
7c7f7f82
92928383
98989898
85839291
85867c7f
95969696
78778885
91948181
b5b2a4a6
a0a1aeac
7b7b8684
7b7e7776
6c6a7777
5f5e5e5f
7c7d686c
6f6d8d8f
514e605f
69675557
aaab9192
979aaca9
83808889
87878684
80828589
67667170
8787706f
a8a7a19f
807f9595
8c907c7b
b6b7a5a7
a7a7b2b4
81808e8d
706f6e71
64656968
6567585a
96987d7e
6f6e8b8b
4e4e605e
66685658
a8a99192
9998aaac
81828786
888a8483
82828887
69677373
83866d70
a8a9a19e
80809998
8d907d7c
b7b6a6a6
a5a9b1b5
80819091
6f6d7170
65636a6b
67675a5a
99957d7f
6c6c918e
4648585c
64645150
a2a1898a
a2a1aaa9
92949597
8b8f9092
797a8688
5c5f6966
7b7d6664
a2a29a96
7777918f
7f7c6e6f
b3af9c9a
aeafb5b6
928fa09e
78767e7c
6f6e7270
77766769
aca99191
6d6c8d8e
494a5b59
6363514f
a4a38c89
a19fa6a9
91929798
8c8c8f92
7c788687
5e5f6966
7b7c6463
a0a09696
75759391
807e6d6e
b2af9b9b
b1afb5b5
908e9f9f
76767e7d
6f707270
77756665
a8a99293
7677928f
4b496162
6665524e
a2a1898a
acacadab
b7b9bbbb
9595a6a8
82838889
95978d8a
a7a7aaaa
81819c9e
72727d7a
5f5e6565
a09f8987
abadabaa
9fa1a5a7
868a8e8e
7f807c80
86857b79
b3b7a3a3
78759091
4c4a5e60
67675152
a3a18b8d
acafaeaf
bababebb
9495a5a4
84858b89
95948d8d
a5a7a7a9
81819b9e
74767c7d
625f6669
a1a08789
adacadaa
a1a1a8a8
8a869191
807e7e7f
86877b7c
b7b4a3a3
87859291
5e5e7674
67685658
a9a78d8b
b6b7b8b8
abaabdbd
87879092
7d808282
93958588
b2b4b2ae
7e7ea1a1
6e6e7271
69656868
93907e7b
a3a09f9c
a4a3a2a3
9b9a9f9c
8d8d908d
8d8c898a
b0b0a2a2
88889492
5d5e7576
67695658
a9a8898c
b8b5b9b5
a8abbbbc
85869092
7e7f837f
93938885
b3b6b1ae
7d7da2a1
6c6d6e70
67676869
94907b7b
a2a19e9c
a6a7a2a1
9b979d9f
8b8c8e90
8f8c8986
acaca3a2
9a9c9897
7e7e9292
76726e6b
b1b29492
b3b4bdbe
9698b0b3
7f808382
8a888989
93928e8b
b3b1adaa
7171989b
6a666365
71716b6c
97938482
9c9b9b9d
9d9c9899
a6a59fa1
9b9d9d9d
8a8b9393
a1a59d9e
9d999799
7c7d8f91
74746c6d
b5b49693
b4b3bdbd
9599b4b3
7f818582
8b8c8587
93938b8c
b2b3adab
75759a98
676a6366
70716f6d
93968380
9d9a9e9d
a09f9897
a2a6a1a0
9c99a0a1
8d8d9696
a2a39b9d
a6a69d9a
9898a5a1
8c8c8685
b9b9a4a4
a5a7b9bc
9394b1b0
88898788
9da09a96
98959697
a4a79fa1
73728f92
6c6c6667
7f7d7b77
a5a48c8c
a09fa8aa
95989793
aaae9e9f
afb0afaf
9493a6a5
999b9797
a5a49e9c
9595a3a1
8a898789
bbbaa6a7
a9a9bbb8
9795b3b1
89878785
9d9d989a
99969a98
a4a4a1a2
75758f93
6e6d6666
7c7e7977
a4a48c8c
9fa2a8a8
97979696
aaac9f9f
b0acb3b1
9693a2a3
9d9c9a98
9fa09996
a3a0a6a7
a3a29e9f
bdbdb5b5
9495b1af
9c9ebdbb
9694918e
b3b2a4a4
a0a3a6a8
999d9b9c
77798a8c
77786f72
88878685
aeb09696
a9a9b5b5
8f929694
abab999c
bab8b8b8
a4a4b5b6
95959e9e
a1a19699
a2a2a6a4
a3a59b9b
babdb5b7
9597b2ae
a09dbcbb
96948d8d
b1afa4a6
a4a1a7a4
999b9a9c
77768a8b
78776e6f
86898586
adaf9497
aba9b2b3
92939692
adac9a9a
b9bcbbb8
a8a5b4b7
97959e9e
9997928f
a4a4a0a1
b7b7aaa8
c2c4c5c8
9793b3b1
a4a7bcba
9d9c9393
b7b6a7a3
b2b2afb0
9295a1a1
7b7e8887
7d7e7774
86868788
a8a78e8d
b3b2b2b3
908f9797
a2a59393
b2b2adae
abacb7b8
898a9c9f
96979091
a1a3a2a0
b4b7abaa
c5c2c6c6
9696b2b0
a5a6bbbb
9b9f9695
b7b8a3a5
b1afb2b0
92929e9d
7d7d8684
7e7d7776
82838887
a6a88d8c
b0afb3b3
8f8e9999
a2a39493
b3b4adb0
afaeb8b9
89889b9c
8e90868a
9c9b9a9b
b7b4a5a7
cfccc9cc
a0a2bbbb
9292918e
adada0a2
a2a1adad
9a9d9da0
85839597
71707573
83857778
7f7e8689
8f8d797c
adaba3a3
92939a9d
93968e91
a7a5a09d
9b9aaaa9
6e6c8988
8d8c868a
9a9b999b
b5b7a5a3
cccbc8c8
a2a2bdbd
91939090
adb09f9f
a5a1aaab
9e9ea09d
87879495
70707573
83877676
7d7f8589
8d8d7a7c
adaca0a4
928f9999
9696918e
a7a49e9f
9b9ca9a8
6e6e8989
7f7e7a7e
91918b8d
a7a7999c
c8c7bebf
aaa8bfbf
9a999896
aeb0a4a2
b0aeb3b5
9a9aaaa9
84829090
79767a7c
85887f7b
73718483
73726868
9c9e8e8c
95929e9b
87888c8c
94939193
76788f90
595d6a69
80807a7e
93918d8a
aba89999
cacbbdbe
aba8bfbc
9c9a9697
adb0a5a1
b1afb3b3
9d9da6a9
8481908e
78777b7a
89877f7f
71758484
71716667
9d9c8d8a
95929f9c
88868b8d
92929294
7878908f
5a5b6a69
6d707271
898a7f80
9091918f
a5a89b9e
9d9ba5a3
99979593
a4a59998
b7b3b0b0
9b98adac
7f7f878a
73757576
7a7b7777
6c6d7c7a
6d706766
90908182
8c8e9796
7c7e8a88
86868a8c
605f7b7a
5e5c5e5f
6d6e7271
898b7e7e
938f9190
a5a79e9a
9b9ba6a5
97969294
a1a39b9a
b6b5afb1
9898afad
7f7e8888
71717677
7c7d7677
6c6f787b
6d6c6665
928f8183
8d8c9496
807d8a89
88888a8d
625f7d7b
5c5b5d5d
87857c80
86868382
77767777
85887e7e
9c989293
a1a0a4a1
71728b87
6e6e6764
7a7e787a
94958480
b0b1a6aa
9b98a6a5
928f9492
6e718382
7a7a6a6a
8f918c8b
88878a8a
84848685
84837c7d
a6a79194
8887807d
8683817f
77787a77
88867c7e
99999090
a0a0a0a1
6f6f8a89
6b6d6764
7a7d7877
92958084
b3b3a6a6
9998a7a8
92929596
706e8484
797a6d6d
90918a8d
86868888
86858784
85857e7f
a8a69392
92939595
81828682
78787777
80847e7b
908f8788
94929592
64637c7a
6d6c5d5c
7c7b7c7b
787a7372
9a988b88
95979a99
90919594
706f8285
72726b6b
79787677
74747574
7d7c7374
87837f7c
a5a49192
94929695
81818385
7a787978
82847e7b
8e8e8585
92909592
62627e7c
6c6a5a5a
7c7d7e7e
77767272
999a8a89
94949799
8f929694
72718184
70716c69
7a797778
75747271
7d7e7674
85867c7e
a2a29595
9394aaa6
77787d7e
78787273
8383777b
928f8889
8f8f9293
69697e80
706d5b5b
85848586
696a7072
7f7f7070
95968e90
95959899
72728685
64676766
65686466
5c5f625e
6e716062
8f8f807f
98989696
9597aaaa
7b7a7f7d
75757372
8480787b
91908988
908f9495
65677d7e
6f6f5d5d
84848686
67667173
8283706e
95958f8d
93959c9c
74728585
65656a66
66686664
5e5e6162
6e705f61
8e8e8080
99999699
9490b0af
71737576
7273706e
91947f80
acaba7a7
a2a0a9a7
75728b8c
787b6967
92959390
66657d80
72716566
969a8787
98989f9d
75768688
6f6d6c70
6a666e6f
55545a5b
65655555
95968484
8d8f9896
9293afad
6f717575
72756e6f
95917c7f
acada6a6
a1a1aaa7
74748e8d
79786a69
93959292
69657f7c
74736262
9a978785
97969f9d
76778888
6f6e6f6e
66686f6c
53555b5a
67685352
93978384
8c8e989a
8986a7a7
696a7270
76756c69
afaf8b8d
cacbc5c5
a7a7bbbe
7a7a928e
85887577
9f9e9f9c
72738e8d
6d6e6566
95948481
93939e9c
7071807d
837f7672
7c7e8383
57576766
67675154
9a9b8585
8d8a9b98
868aa8a8
6c697170
74736a6d
abab8b8b
c8cac9c5
a9a7bebb
7c7a8f8f
88877775
a19f9e9e
72738c8d
6e6c6968
94968383
91939d9d
74737d7c
82817275
7f7e8783
55566769
63675153
9c9a8387
8a8c989c
8789a6a3
6f6c7775
77776e6d
b5b68f93
c8cbcdcc
9998b6b5
706f7d7e
8e8e7b79
a4a3a1a1
7e7d9497
6e6e7170
90927b7d
8d8c9998
686c7577
90907673
999a9e9c
6466807d
6e6c5e5b
a5a38a89
9c98a4a7
8988a2a4
6c6d7878
78767071
b5b29192
cacbcaca
9999b6b4
7373807e
8f8e7b78
a4a0a4a3
7c7c9596
6e6e7071
8e917d7d
8c8c9897
686b7476
908f7477
98969da0
68647c7d
6b6e5c5d
a1a48b8c
9899a7a4
8f8ca0a2
7a7e8886
7b7a797a
9fa18c89
abaab0b1
77789895
5f5d6564
81846e6f
95939495
888c8f92
7e7f8283
90908383
888a9594
62627170
8a886b6f
a09e9fa0
6d708885
79786768
a9ab9493
a8aaacad
8e8da4a2
7b7a8886
7d7e797d
a1a08b8d
abadb3b0
75779897
5d5c6565
8380706c
97979494
8c8a9190
80808583
8d908684
8b879593
64617071
898c6e6f
a09da0a1
71718787
797a6668
adad9393
a8a9aeae
9291979a
8b8a9194
70738180
7f7f7373
8c8d8e8e
605e7c7c
4e4f5251
6a6b5b5b
7d7e7b7c
8e8e8385
94949498
87898f8b
8387898a
62647476
7370605f
86858383
6d6d797a
81826d6e
a9a59999
a6a8a8a7
8e929997
8c8d9294
736f8284
7f7c7271
898b8e90
5e607c7c
4f4d5152
6c6d5f5c
7d7e7a79
8e8f8484
97949498
888a8c8c
87848b8a
62657575
71716162
87858283
6d6e7a77
81856b6c
a9a79997
a8a7a7ab
7f818185
87868b8d
62637a79
676a5c5d
80807b7c
5d5a7475
4b4d5250
5d5d5555
696c6666
8d917875
aaaba8a6
86869b9c
82837f82
6e6f7d7b
60606263
67686766
68686569
878b7576
99969797
99999999
83808182
89898c8d
63627c7c
69685a59
7e7e7e7c
5c5c7175
4d4a534f
605e5959
6b686a67
8f917678
ababa6a7
8a869e9b
83838183
70727c7e
5f5f6363
696a6764
69676768
8a897272
969a9696
95989995
5f616262
73706d71
5b5b6c69
6c6d575a
7b7c7a7c
64616f6f
64635f62
676a6e6b
5d5e6562
8989676b
bdbbafaf
8f8eacab
82837f7f
86838a89
68677275
66696365
76756e6a
8f8c8080
87858f91
86868586
63606161
7174716d
59576868
6c6a5758
7c7d7a7a
61636d71
6260615f
6a676a6e
5e5d6564
8d8d6769
bdbeaeae
8e8dabae
8485817e
86868889
65677275
67656364
76756c6c
8b8e7f80
87848f8e
86878684
494a5453
5c5a5153
65656260
7e7c6a6e
77737e7b
676a6969
83807977
75788885
5c596465
888a6767
bdc0acad
9797b1b2
85868484
96979493
888b9291
85888787
84828584
86868585
7f7c8989
7f837f7b
49495453
59585154
66646362
7a7c6e6d
74767c7f
67676969
83837976
78758688
5a5a6765
888a6666
bfbfacab
9797b0b4
87888887
95989390
8788928f
84868485
81838482
898a8285
7d7d8889
837f7f7c
48475c5a
4a4e4548
706f5f60
8a8a807d
6f6f7d7e
6c6c605f
9e9e8a89
83849d9f
5e5b6a66
81806764
adae9e9b
9595a6a8
8a878986
9e9f9496
a1a2a1a1
a19f9fa2
89889292
84868281
7d7f868a
82837e7d
474b5c5a
4d4c4748
70735f5e
88887d7e
6f6f7e80
6e6a6061
9da08a8d
83849f9c
5e5c6968
817f6467
acaa9e9d
9496a5a6
8a8b8987
9f9f9498
a2a3a4a0
9f9ea2a1
8a869294
88848384
7d818986
837f8080
a5c30114
001a0c42
00004000
40000000
a6078000
aa018000
00000000
a1e84000
fe800280
10001000
02808280
e4804080
4680ee80
4e802280
1c80d280
9080fe80
9680f880
54808880
b028e440
00000000
00000000
95989797
aeaea2a2
adacb1b3
9494a5a6
999a9b9a
8c8da0a2
7c7b8688
7d7c7d79
a3a08d8d
abaeb1b3
74769894
5c5c6261
8282706f
95949296
8b8b9290
82808682
8f8c8285
888b9393
61627072
8b8a6e6e
96979393
acad9ea0
adafb2b0
9794a5a6
999a9999
8e8ea0a1
7d7e8486
7d7e797b
a3a28a8d
aeabb1b2
76759697
605f6463
82816e6f
96969492
898c8f93
7e7e8486
8d8d8385
88879594
62637170
8b886c6e
91909492
acad9a9d
bbbab8b7
a5a4b5b4
9496a09e
8f919798
89899191
73718182
7f7d6f6f
8d898e8d
615e7c79
4d4f5052
6e6b5f5c
7d7f7d7c
8e8e8482
93939795
8a8a8c8d
84838b8c
62657675
6f715f63
91919494
afab999b
bab8bbbb
a8a8b4b7
98949da0
918e9899
8d8d9591
72728081
7c7d716f
8d8c8d8c
60607a7a
4d4c5153
6c6a5c5e
7e7e7b79
8d8f8682
96959797
88898e8c
85868d8c
63657577
6f726362
90909698
a4a29394
b4b4acb0
afaebaba
8b8c9c9d
83838582
87888989
61617d7b
66665c5d
7f807b7e
5a5c7373
4b4a5052
5e5d5756
6b686768
8d917878
abaea4a7
8a8a9c9b
82808083
726e7c7c
61616561
8f929898
a5a19597
b4b3b0af
acabb9b9
88889f9c
7f838481
86898b8a
62607a79
66685a5b
817e7a7b
5e5d7374
49495253
605d5657
6c696867
8e8e7778
adaca5a4
89899a9a
837f8282
71727c7c
61636363
93939d9b
92928d91
a7a69c9f
9c9cacaa
6d6d8889
62616561
74716f70
5b576a69
696c5758
7e7b787a
62636d6f
60635f63
67666e6a
5d5c6563
8d8b6869
bdbcadb0
8f8eabaa
8581807f
82828a8c
69677372
90939a99
96968f8e
a5a49f9d
9b99a9ac
706f8587
625f6263
73706f6f
5a5a6b68
6c695a58
7a7b7c79
62646f6d
6263625f
66666b6e
5d5e6462
8c8a696a
bbbdb0ae
8f8fadae
85817e80
85828a89
68687672
94959c9f
88868e8e
93919192
7777908c
5a5a666a
494d5252
5b585354
6665635f
7d7e6d6c
74737e7c
69666969
80847577
78798887
585b6565
88896668
bec0aeaa
9498b0b3
85898688
94949393
898b908f
95919f9d
898a8d8e
93919191
75758c8f
5a596969
4b4a5353
5c5a5454
63626160
7c7a6d6c
74757e7c
67696566
84847879
76768586
585b6567
8b896866
bebcacab
9494b1b4
88868488
95949492
878b9191
8e8f9894
807f8886
88858d8a
5f5e7e7c
5b5a605d
494a5b5e
4c4c4845
6f705d60
898b7d7c
6d6c807d
6b6e6162
a09c8c8d
84839f9b
5d5e686a
80806464
abac9e9a
9592a6a7
8b8a8887
9fa29895
a1a2a4a2
8b8f9794
7e7e8886
84858b8c
615f7d7e
5b5a5e5d
48475a5c
4b4b4446
71705d5c
8a8b7e7d
6c6e7f81
6a6e625e
a09d8a8b
85869e9c
5e5b6a66
82826765
acae9e9d
9395a8a7
888b8689
a29f9895
a4a2a3a2
7a7a8b88
67646f6f
73777879
66637371
7a7a706f
57587375
4d504b48
83816868
96969493
78798e8d
6e6e6c6c
a09f8c8d
88899da1
68666e70
78776b6c
8e8f8482
888b8e90
898a8885
a5a19799
afafaca9
7676888c
64657072
77747977
65656f70
7a777271
55587475
504f474a
85826b67
95989290
75798e8c
7072696a
9fa08d8c
868aa09d
66666f70
76776c6c
8d8e8483
88899191
8a878886
a1a19996
b2b0a9ad
5a5a7979
4c4c5253
6b6b6063
7a7a7474
888b8786
5555797b
55544b48
95927876
a5a6a4a4
84829b9a
72717275
9b988784
8c909d9a
716d7778
67666a6b
71736967
807e7d79
8d8e8688
a7a89f9f
aaa9aaab
5c5c7979
4e4e5153
6e6a6161
787a7575
888b8687
5959787b
5355474a
91937577
a6a6a7a3
82829b9c
6f737474
9b9b8686
8c909d9e
70707879
66676968
716f6a6a
81827a7d
8d908585
a8a7a0a0
a7a7acac
51536967
494a4949
6d705a5a
85837e7a
898c8f8c
4b4c7172
5c5d4444
a7a68687
afb1b5b8
84879f9f
72707573
8e8b7e7e
8c8d9395
716f7c7f
61646967
6a6a5f60
89877a78
9a9d9390
a9a9a7a8
a19fa8a8
52516769
4a484948
716e5b5d
87847a7a
8b8b8e8f
4d4c7172
5a5b4443
a7a68987
b1b0b5b7
88859f9f
726e7677
8e8c7c7e
8f8d9697
6f707b7c
61606666
69675e61
88867a78
9d9b9393
ababa8a7
a09ea6aa
6b686c6a
64646365
7f7c6e6b
7a7b7d7e
72757879
3e41605d
5e5e3f40
b1af9192
b4b4bdbc
7f7b9799
6f6b6d6a
8a877a7c
8b8c9290
70707c7c
69676b69
72756969
92938583
a0a29999
a7a8aaaa
92949f9d
6a676c6c
64666163
7c806d6b
7c7d7e7d
73727576
413f5f60
5c5d413e
aeaf908f
b2b2bebe
7e7b9799
6b6e696b
8a8b7c79
8b8c9290
74717d80
68656a6b
7273666a
94918581
a39f9b99
a5a7a7aa
91949c9c
90927e81
8b8a8c8c
8487817e
6a6c7476
6a666262
4a4c5d61
66674949
adaf9694
a6a9b1b1
7b7e9190
7a797070
8c8c8282
878a918d
83808583
87858284
92928689
a3a59b99
a4a4a5a5
9a989fa1
8786918f
94908080
8b898c8f
87857f82
6a6c7473
67686463
4c4a5d60
68654a4b
aeaf9292
a7a7b3b4
7b7f8f90
7c7b7270
8a8b8385
8a899090
80818685
84848180
8f918686
a4a19b9d
a1a1a3a5
989aa19f
87869090
acaa9997
999ba4a0
7f7e8384
68676a69
716f6264
5e606c6e
6b6b5f5e
a4a2928f
a5a7afab
8d8e9999
85848081
87868485
8c8a878b
93959091
9da19797
acada7a5
adaeb1b0
9c98a4a5
8c8a9194
83828786
a9aa9698
9d9ba0a0
7e7f8687
66686968
70706364
5e5e706d
6f6b5d5e
a3a49093
a7a7acaf
8e8f9c99
84868483
86868487
888c8887
94928f90
9d9e9797
acaca4a5
aeaeb0b0
9b98a1a3
898b9494
83838683
a09f9d9e
70718989
7a7a6568
acac9692
a9aaacae
9999a09f
868a9997
6e6e797a
91918281
8f8c9597
88868487
76767c7d
767a7270
8c898182
9a9a9595
a2a4a09e
9b99a1a4
72748789
575a5e60
6c685c5c
9fa09da0
706d8885
77766665
abac9295
a8a6adae
999c9fa0
86899796
6d717a7d
8e8e8183
8d8f9795
84858685
76777f7f
79767372
8b8a8383
999b9495
a3a39e9d
9a9da2a1
73728986
5a56605c
6c6a5d5a
87848381
6b6b7679
83846e6b
a7a5999b
a6a9a8ab
9ea0a6a7
7d7d9598
6566716f
9a998384
9998a9a8
7c798181
7c7e797c
89897d7f
a1a39195
aaaaadac
a5a7a9a8
a5a8a6a9
827e9798
60606a69
76766666
85848280
6c6a7976
85836f6b
a5a79b9a
a9a6a9aa
a19daaa7
7d7b9898
66666f73
9c9c8483
9799abac
797b8080
7f7c7a7b
8a89807f
a2a19191
adacaaab
a5a9a7a6
a6a4a7a7
7e7e9695
63606669
75766866
6a676464
6b6a6868
8b8a7576
9a969599
95959696
93919f9d
66688385
56575d5d
95947470
ababb3af
85839491
8f8f8582
97988f90
a8a9a29f
a7a7aeaa
a09fa0a1
afb1abaa
8e8ca2a5
6a6a7474
7d7b706c
68696764
6b6b6665
8a877676
98999597
95989695
9092a19d
64668485
56545e5c
92927171
acaab1b1
86879392
8f8e8286
9697928f
aaab9fa2
a7a5aaae
a29fa29f
afaea8a9
8c8ea3a4
69697170
7b7c6d6f
68676265
73746e6d
8f8b8383
88868e91
85888683
82819392
55557173
4a46504f
7d7c5d5c
b6b5a6a6
9da1a7a8
a9aa9c9f
afadaaad
acabb0ae
8e8b9f9e
9191898a
aeb1a5a5
9693a8a9
7d7e8384
8b878380
68666563
76776e6a
8c8c8083
8686908f
89888385
81849391
57577374
46485151
7d7c5d5e
b5b4a5a5
9e9ea6a8
a7ab9f9d
aeaeabad
a8abafaf
8e8e9c9e
93948789
aeb0a7a7
9495a9ac
7c7f8183
8a8b8283
88888683
81848286
86888382
7b7f8889
80807c7b
75758a8b
45475e5f
43424344
60624f4b
a4a68485
adadb2b2
aeb1a6a7
babbb9b8
9da0b3b3
74728789
79797070
a7a49394
a2a2abab
96929796
8f909395
84878385
80838386
86868481
7e7b8a89
807f7f7c
76788a8e
44435f5e
40414144
60614e4c
a5a48582
acb0aeb0
afb1a7a4
bab8b9b6
9ea0b1b3
71708b8a
79796f70
a8a89697
9ea0a8ab
96929697
8f929593
9e9e9fa3
86899293
87868083
7d81868a
80808080
72708484
43445659
52544a47
5b5b5a5c
8e8e6c6e
afafa9a8
a7a7a4a7
b7b4afae
a09fadaf
74768d8e
79786e6d
9f9f8f8c
a5a3a8a8
a8a6a6a5
9390a1a3
a2a1a3a1
89869393
85848483
81818987
82837c80
71708784
43445557
50514a4a
5a5d5b58
8e8d6d6b
adada6a8
a9a9a4a7
b3b3b1af
a1a0b1ad
77758c8a
79756f6e
a19e8f8c
a4a3a6a8
a4a4a5a5
9190a3a0
a0a4adad
81828d90
85867f7e
7d7e8a86
807d7c7a
7d7d8688
59566262
75716261
6b6c7778
71746866
9a9a9191
95959496
a3a19c9a
97969ea1
7d7c8b8e
7273706f
94958481
a0a39c9b
a3a3a2a6
80809896
a2a4a9ab
83828f8d
83857c80
81808a88
81817c7d
7e7e8888
59556265
73755e5e
6c6c7b7b
75746564
9a9e9194
92949896
a4a39898
9997a19e
7e7c8b8a
73707171
94968281
a2a29b9d
a4a1a5a3
7f809596
93969e9d
888a8c8c
8d8f898b
82808b8c
80807e7b
84848889
73727676
96987e80
8081979a
64666b6d
86857a7e
81818281
91908080
9a989693
7d7e8f8c
73737173
93958084
9a989699
94979996
797a8a8e
9794a09e
87868a89
8e8c8a8c
7f818b8b
83847b7e
87878b89
74707676
94957f7e
7f819898
67646a6c
84857c7c
7e818184
92908282
96989795
817e8f90
73747172
95938382
9a9a9698
95979798
797c8d8b
8a8d9295
908c8b87
928f9694
75768687
86877a7c
8d8d9493
85818080
abac9797
8f93b0ad
61617472
6c6c6463
74726f6e
7d7c6e6f
80827e7c
6b6a7978
6a6a625e
97987f7d
9c9ba2a0
8d909091
82858c8d
898b9392
908e8889
8f8f9596
76758787
8986797b
8e909396
81818180
acad9796
928fafae
5f607372
6e6a6263
71706f6b
7e7a6c6f
82847f7c
696b7878
6766615e
99997e80
9b989ea2
8f8f9291
83838c8a
8a89898b
8c8c8887
8a889091
7272807f
898b7e7f
85868e8c
898a7f7d
b5b79e9d
a29ebaba
64637b7d
60625656
6a686565
6767605f
71706b6c
615f6b6c
6c685d5a
a0a48787
a5a2a9aa
97979d9a
95959795
8987878b
8c8b8a8a
8a8a8f91
72768180
8c8c8182
86838d8d
89897c7f
b7b99e9e
a19fb9b9
64647c7f
64605659
696a6363
6868605e
6f716a69
5e606c69
68695d5b
a0a28887
a4a1aaac
95969a9b
95929998
87858687
89858987
81818789
7170777a
82817a7c
7d7f8486
908f8483
b6b6a5a5
abacbbbb
6f708b8e
64655c5e
64656666
54555757
63635a5b
63646467
72706665
a3a08e8a
acadacaa
acacadac
9e9ca6a5
86858487
87898589
83838b8b
716f7b78
83827a7c
7f818684
918e8381
b8b4a2a5
abacbabc
70718b8e
65655c5e
63656663
57545454
60605c5a
64666668
74726667
a0a38b8b
adadaaab
aba8acac
9a9da6a5
89888488
80818382
7b7b7e7c
6f727677
72726f6f
81817677
9195898b
a4a19b98
adadabad
87879a9e
71717273
595b6b69
48474d4a
63635754
77797673
7f7c7b7f
96958e8b
a7a5a09e
aeb1afad
9ca0a6a6
87878586
807d8383
7a7c7f7e
70707775
73737171
81827976
9292898a
a3a29a99
adafafae
86869a9b
72717374
5a596b6c
46474a4a
63615453
7a7a7574
7f7f7f7d
95978e8c
a7a8a19e
b0aeaead
9e9fa8a4
a5c30114
51e60ca2
00004000
40000000
87000000
13020000
00000000
92f34000
fe800280
10001000
06802e80
3480ca80
ee80f680
12808880
42807e80
38803a80
b6808e80
96803080
09f29640
00000000
00000000
5050676a
49484846
71715b5c
83847b7e
8c8b8e90
4d4b716f
5c5e4345
a9a88a88
b2afb6b4
8784a09d
6f727673
8a8a7e7c
8b8f9597
726f7e7f
64616566
6969605d
85897777
999a9193
ada9a8a9
9d9da9aa
53546769
4c4c484a
6e715a5e
87847d7a
8d8a9090
4b4f6f72
5a5a4343
a7a8898a
b2b0b8b4
8885a09c
70717573
8c8c7e7f
8f8c9696
71727b7b
60626566
68695e60
8788787a
9c9d9493
aca9a6a5
9da0a9aa
6768696d
64656461
807d6c6c
7b7b7d80
72727775
3f3f5e5f
5d5d3e3e
b2af8e8f
b4b0babb
7d7b9899
6c6c6c6a
88897c7a
8b8b9092
74727e7e
67656b69
75766a69
92908385
a1a39a9b
a6a7a7a8
9294a09e
6b676a6b
66686164
807d6c6e
7a7d7d81
72737778
3e3f6060
5e5b3f3f
afb2908e
b0b4bdbd
7b7e9998
6d6f696b
888b7b79
8d898f8f
73737f80
66656a6b
75766666
90918582
a29f9c9c
a7a7a8aa
91909c9d
9094817f
8c8c8d8d
8685807f
696b7574
696a6462
48485d61
67664b4d
abac9495
a6a8b1b2
7f7b9190
7c7a7172
8a8d8585
878b8f8d
827f8585
83858184
8f928a89
a4a49999
a1a3a5a2
9a9aa19f
88869291
93928182
898c908d
84868180
6b6c7377
6a676164
494a615f
68684c49
abae9496
a9a8b4b4
7c7f908e
787a7170
8b8b8386
87898f8d
83808582
86848182
8f928786
a3a4999a
a3a2a3a3
9a9ba1a2
89899090
adaa9799
9c9da0a3
807f8685
68666b67
726f6263
605e6c6c
6c6b5c5e
a3a39191
a8a9abac
8d90999c
83828380
878a8784
888b8a87
9593918f
9d9e9898
aeb0a7a7
acb0b3b1
9898a1a1
8b8c9493
84848587
abab989a
9d9ba3a1
7f7e8386
68656967
71716364
5e5f6c6f
6b6c5d5d
a4a49193
a5a7abab
8e8d999a
83848282
89898585
8a8b8b8a
96948e8f
9e9e979a
aeaca4a7
adaeb3b2
9c9aa3a2
8a8a9595
85828685
9c9e9390
8d8e908e
79797879
74746665
9393807d
7e7c898a
77767874
8e8d8887
9c999597
a8a6a6a6
95919f9d
81818685
84867f80
9a9b9290
b0b2a6a4
bab7b2b2
b0b0b6b7
9a97a6a7
8a8a9292
8d8c8a89
9b9c9390
8f919291
79797978
74746667
9291807e
7e7e8989
79757477
8f8b8a89
9d999798
a8a4a5a4
92929da0
7d808685
88877f83
9c9b8f92
afb2a7a5
babab4b5
b3b2b5b9
9797a8a4
8b8c8f92
8d8b888b
7d7f7e7f
78786e6e
80827575
8b8d7b77
a2a29092
8a899b98
75747a7e
75777c7a
9b99888a
b4b5b3af
8d8ba3a6
6d6e7679
75757473
8989827f
a1a09695
aaaaa6a8
a3a1a6a8
8b8e9694
9a9a9190
9f9fa19d
7b7b7e7f
77786f71
81807676
8e8a7a78
a3a48e8f
8d8d999b
71737d7c
77777b7c
97978a8b
b2b3b0b3
8a8da6a4
6c6c7675
74767073
88898182
a3a29796
abaaa5a4
a1a2a8a8
8d8d9697
9a989190
9e9c9f9e
5f5d6365
5b5d5353
89896c6b
97978a88
9c9f8d8d
8d8d9496
6e6f7c7c
67686e70
8f8d7776
b7b4b1b0
8888a3a4
6d6e7175
75757274
75777578
90928486
8f8e9492
8f8f8d8c
8e8e8d90
b1ae9e9c
b1b0b8bc
5d5c6666
5b5b5251
8a89686a
9597888b
9e9f8e8f
8b8a9694
7071787c
6865706d
8c8e7a79
b4b7b0b1
8b8aa7a6
6b6e7572
73747175
76787574
92908485
8e8f9596
90918e8f
928e9090
b0ae9d9d
afb1bbbc
53556561
49494747
85856060
8e8e9191
82857a7a
81818582
6f6f7879
6b697072
908d7d81
abaeb0ad
86849d9b
7a7c7977
7c7d8283
67677673
7f7b6e6e
81838683
75757777
7b7d7777
a9ac9091
aeb1bcb9
55546262
4a4b4948
8586615e
8e8d8f8d
82857777
81848485
6e6c7577
686a7070
908e7f7f
abacaeae
86859d9e
7c7b7b7a
7f7f8183
69687675
7d7b6e6d
837f8785
75767977
7e7d7875
aca99190
adafbbb9
57576f6d
3c3d4a49
66664848
787b7371
73736865
8885797a
7e7d8487
7b7a8385
908d8b8c
a7a6a9a7
8f909d9c
91918b89
92939c9c
64677d81
73736162
78757e7f
65636766
79796f6e
9f9d8688
9c9faba8
5a586d6f
3c3b4b4b
63654849
78777374
72746565
86857979
7c808386
7c798482
8d8f8a8c
a8a6a6aa
90909b9d
9292898d
93929a98
6366807e
71706363
7477807f
66656867
787a6b6d
9e9c8687
9e9ea9a9
6a677d7c
48485c5d
52534847
6d6d6262
6d6d6162
97968184
8d8d9a99
8e8e9395
93929696
9e9da0a1
91929c9a
97989392
92959e9a
6160797a
6b6e5c59
72717d7e
5a57605f
6c6a6062
8a887877
8f8c9696
67697c7c
47475c5e
53544849
6c6a6263
6c6e6361
96988182
91919d99
8d8f9193
93919699
9ea0a1a3
94959d99
9b999491
96949b9e
5f5d7b78
6b6e5a5a
74747e7b
57585d60
6d6b5f62
8788797a
8f8d9596
82828884
66627d7c
51525757
71716260
77767272
98998384
989ca2a2
999a999c
93959fa0
93909594
92929694
89888c8a
7b7d8485
5c5c6669
797a6360
7c7b8488
67676c6a
78756c6a
8a898081
8c8f9494
7f808487
62647d80
55545b5b
6f6f6262
7a767170
99988585
9b9ca1a3
9b999b98
9696a29e
94949595
90929795
8b8c8c8d
7a7d8888
5b5a6965
79785f62
7b7c8788
66666a68
75796e6e
8b8c7e81
8f8d9593
8a8a8483
7e7f8e8e
706d7779
8a897c78
82808789
93918282
8f8e9797
92958c90
91959c9b
8487898b
80828285
77787b7d
69696f73
696c6264
96947f7f
98959c9e
787a8584
7d7c7778
87848080
8e8b8f8e
898a8784
80818f91
6d707577
86897c79
80828989
92908283
8e8e9995
92938c90
93949c9c
85868d89
7f838583
79777b7c
6b6a6f70
696b6263
96967c80
95949e9e
77778383
7b7d7977
84848181
8b8e8c8e
8c8b9293
908f8988
93929594
78778888
89887d79
8f8e9696
82858280
acaf9697
9091adb0
5e627574
6c6a6564
73706e6c
7a7a6f6d
81817d7f
6d697976
6a6a5e5f
9698807e
999b9ea0
8e919294
83858e8e
8d8a9295
8e8e8a8b
938f9694
75758584
88897b7a
8f8f9593
84847f80
aeac9393
9291adad
60607572
6e6a6366
74716e6e
7d7b706d
81837d7e
6c697676
69666061
96997f81
9b999ea2
8e919090
85848c8d
89898788
8b8f8987
8a879393
7676807d
8d8a7e81
85868c8f
8a897b7b
b6b6a1a0
a09ebab8
63607f7e
64645657
66686262
66645f5e
72716b6b
615f6c6a
6c6c5a5b
a2a48885
a1a4acab
98979d9a
92919699
86898a87
8f8e878b
86889192
72747d80
898a8280
8582908e
8a897b7b
b5b69e9e
a2a2b9bb
64627e7b
61615759
68686361
68675e60
6e706869
5f61686b
6b6b5c5e
a2a08688
a3a4a9aa
99989c99
94919898
85858587
88878985
83828b8a
6f6e797a
83827d7b
7e7f8385
90918184
b6b4a5a3
adaebabb
73738a8b
67645f5d
62646564
56545655
6264595b
64666468
72746664
a3a38c8a
adabacab
a9acadae
9d9ca4a6
87898887
89858588
8483888a
71717877
84817c7a
7f818485
91908384
b6b4a1a3
acacbcba
72718c8b
65665f5d
61656365
56545558
64625a59
65646867
71726766
a1a08a8b
aaaaacae
aba9aeae
9a9ca4a3
86888688
81818282
797d7f7f
706f7877
74717072
81817778
91958889
a0a09999
afadafad
87869b9e
70707173
5c5b6a6a
45484b4a
65625554
7a787474
7d7d7f7f
97958d8d
a7a99fa0
aeaeadad
9c9da4a4
88898486
7e808285
7d7b7c7f
71717975
71757171
807e7a77
9191888b
a3a29a9a
aeb0acad
86869a9b
71717470
5c596969
46464a4d
64655755
77777575
7e7d7b7b
94968a8d
a7a7a2a2
b0b0b0ae
9d9ea8a6
8d909291
84828787
8a888684
77768280
787b7373
92918685
908c9594
807e8785
96978c8b
90929e9e
7f7e8283
5a587572
41444849
64665352
84877c7b
7c7e8485
83848384
96968d8e
a6a5a3a3
97989a9b
8c8d8f8e
83848589
8a898587
77778383
79777173
92918684
8e8d9693
7f818787
98988d8e
93909f9f
7d7b8484
59587572
41424847
6865504f
88847e7a
7c7e8688
85878081
9a978d8e
a6a7a1a4
99959a9e
8d8c9999
78787e7e
86897f80
7c798586
84827876
99999092
7f7d8d8d
6e6f7374
90918180
9f9ca1a2
8c909b9b
6567807e
45454d4e
67695152
87877c7e
78748583
79777575
8f8b8482
96939194
8a8b8d8c
8b8c9898
78797f7f
8789807f
7a788786
81807778
99998f8e
7f7d8e8d
706c7271
8f91827f
9f9ca3a2
8c8c999b
66657f7e
49474c4d
6668514f
87897f7b
78748486
78777376
8e8f8282
96929292
8b898c8a
88899b9d
7976787b
8c8c8683
87869092
8a8c8686
94969292
7c7c878b
76767877
9395898c
a19fa7a5
9397a3a4
7c798c8b
5f5e6463
6c695a59
7f7e7678
696c7778
73726a6b
8b8a7e80
888b8f8d
80808687
89889b9d
78787a7a
8e8c8483
87889390
89888284
97959394
7d7d8a8a
75757878
96958b88
a2a2a5a7
9797a3a0
7c788d89
5f616563
696d5859
817e7876
6b6a7778
7171696a
8a8c827e
8b898b8c
7e828783
7a7a9692
6c6d6c6d
8c8c7a7a
95959e9d
82808885
84818180
797a7e7e
908d807f
adaea6a5
9f9dabae
8f929d9f
7e7b8485
726f6d70
70716365
8281797b
686a7c7b
6b6d5f63
90908080
8d8b918e
85848a8a
7c7b9396
6b6d6f6c
908c7977
94979e9c
80818785
80808181
797c7b7d
908d807c
acaea6a7
a0a1acac
90929c9d
7d7f8586
72706e6f
6e716665
83807978
676b7b7d
6c6a6160
908f7d7f
898d918f
87838c89
72708583
66656362
92947775
aaaaafac
74748f8d
76766a6c
82847d7c
95978788
a9a5a4a6
898a9a97
82818286
85817c7c
80807e7f
6a6c696a
75767072
64627577
69685d5f
8d8e7d7f
898b8c90
91929191
6e708486
64656262
96947676
a9a8adae
74778f90
76756969
8184797c
95958889
a5a5a3a2
898a9699
82838586
8182807e
7d7c7d80
6b6d6d6a
76787371
64647373
67695b5d
91907d7f
898b8c8e
8f938e8e
69687d7d
59565759
93936b6c
b7b7b6b2
797a9897
72726b6b
7d7e7976
8c8b8080
8e8e908d
7171797c
6f6c6965
7c7a6e6f
80847f7e
6f6b7474
73706f6d
63677475
63635f5d
8e8c7c7c
918e928f
9b9b9997
65677d7e
56595757
91936c6a
b5b7b6b3
76769695
72756b6c
7d7f7976
89897e7c
8e8c8e8e
726f797c
6f6b6767
7a7a6c6e
84828181
6f6f7174
71706d6f
63657571
6565605c
8d8e7b7c
91918f8e
9c9d979a
64627c7b
4c4c5251
81835f5e
acaaa5a6
827f9798
77767272
82827b7b
8d908485
85878787
71707576
6b6a6463
8486706c
94939292
6e728282
67666866
696a6d6e
73746967
99988787
a5a4a09f
b1b3b1ae
63637a7d
4d504e52
81815f5e
aaaba3a5
817e9999
797a7470
82867877
8f8d8784
8785898a
73727476
6a6b6565
84856e6d
92919190
6e708281
69676968
676a6e6a
7173676b
999a8888
a3a69ea2
b0b3aeae
7071817f
5e5b605d
7a7c6464
a4a09594
999aa2a3
87858b8d
7f817c7c
8d8d8485
87898b88
7c7d7d80
61646969
807f6361
9a9a9495
78768a8e
6a696c69
7d7b7372
85878080
a5a59698
bab7b4b4
b1b3babc
6f708281
5a5e5e5d
7c7d6663
a4a29593
97999fa0
88858d8e
82837b7a
8c8b8184
88878b87
7f7f7d7e
6365686a
7c7e6162
99999593
7a798a8c
696b6b6d
7d7c7572
8589817f
a4a49798
bab8b4b3
b1b3bcbb
a5c30114
c0c80ca2
00001030
10300000
63000000
6e000000
d000fe00
30d41030
fe800280
10001000
1e808e80
1480b880
5880ee80
10805c80
28800e80
1a807280
8c803880
c080a280
09cabf40
00000000
00000000
51536967
494c4a47
6d6e5c5b
85837c7c
8b888e8d
4d4a7171
5a5d4647
a9a98b88
b1afb6b8
8785a0a0
6e707477
8f8c7c7c
8c8d9494
71707979
62616765
6d6a5c60
88897b7b
9d9c9491
abada9aa
9b9aa5a5
50516967
4b494949
6d715e5b
87867e7b
8a8b8c8e
4c4c7172
5e5c4344
a7aa8888
aeb1b6b8
87879c9f
71727574
8e8f7d7d
8d8a9794
70707d7c
60636664
6b6c5d60
8a88787a
9c9e9594
a9adaaab
9c9ca7a9
686b6d6b
65686265
807e6e6f
7c7c7f81
70747679
3e3d5b5b
5f603f3e
b1b09195
b1b0bfbb
78789595
6d6c6868
8a8c7f7c
89889392
716f7f7e
67686969
78776768
97988886
a2a5999c
a6a7a7ab
8c909b9c
686a6c6d
64686164
7e7d6e6e
7a7b7e7d
70747778
3d3f5d5d
5e5f3e3f
b2b19193
afb0bbbf
7a7a9598
6d6b6a6a
8b8c7d7c
8a899192
71707f7c
67676b68
7777696a
97988488
a6a59a9c
a3a4a9ab
8c8f9d9d
93948182
888b8d8c
8284817f
696b7373
66686566
474a5d5c
6b684d4f
afae9996
a3a5b1b1
7d7b8e8c
7c7a6f72
8f8f8788
87878e8f
82808585
87888384
98958b87
a7a49c9d
a6a5a1a2
9594a1a1
85858e8c
9494817f
8c8b8d90
86848082
6c6b7574
69676562
4b476060
6a684e4d
b0ae9897
a3a7b4b3
797a8d8d
7b7d7372
8b8f8688
8986918e
81828483
85868282
98958887
a7a79f9f
a4a3a3a0
9498a1a0
88858e8a
aaab9796
9999a0a1
7f808783
64686a67
71706765
5d616d6d
7272625f
a6a69595
a4a7adaf
8e8a9798
84848183
87888786
8b8a8b8b
96959490
a19f9a9c
b1b4aaab
adaeb2b0
98969c9d
89898d90
86878480
adac9796
9a98a1a0
817e8687
64666a67
6f716567
5d61706c
736f5f5f
a7a69695
a6a3acad
8a8a9999
83868282
89898689
8a888887
96959491
a0a09a9a
b2b5a7aa
abaaafb2
9a989a9e
86898f8f
86838380
9a999393
8b8e8d90
77787879
75766867
94947f81
7c7d888a
7a787675
8e8f8889
9d9d9a98
a6a5a6a6
8d8e9a9e
7c7c7f80
89878382
9c9c9493
b2b2a9a9
babab6b2
adadb3b4
93959b9b
8b89898c
8f90898b
9d99938f
8d8e9091
77757b78
78756969
90918182
7b7d8a8a
77797774
8d8b8c89
9b9c9798
a8a5a8a8
908e9e9d
7b7d827f
87888181
9d9c9394
b3b0abaa
b7b8b6b6
b0afb5b5
95949b99
8a8a898c
90908a88
7c797f7f
78756f6d
837f7273
8f8c7b7b
a1a19295
87889599
75727b78
78797777
9c9f8c8e
b3b2b5b4
84839d9f
6e6d716f
787a7373
89888785
a2a59f9b
a7a6a7a6
9b9ba0a2
8d8f8b8d
a1a39495
9d9a9fa2
78787c7e
78796e6d
81827672
8e8b7d7b
a29f9493
8a869997
75727b7c
79767977
9f9d8b8c
b0b2b3b5
8180a09d
6d6c7171
7a777574
8b8a8486
a1a59c9d
a7a7a8a7
9e9ca3a1
8e8d8b8d
a1a59598
9c9ba1a3
5a5c6664
5e5e5451
88876c6a
94958b8e
97978c8c
88878f92
6d6f7979
676b6b6f
99987e7e
b0aeb3b3
7d7e9c9c
6f6e6e6f
74727875
77787777
90948b8d
8d8a8f90
8f8f8a89
97988a8b
bcbaaaa9
9d9eb5b1
5a5c6665
5b5d5452
898a6c6d
94928c8c
989a8e8f
89868f8f
6d6e7977
67686f6b
95957d7d
afb0b3b6
7f7c9c9b
6d6f6f70
72767777
77767577
91928a8b
8d8d9092
8f8d8a89
96978c8c
babdaaac
9e9bb5b4
53526465
49494647
80835d60
8a868b89
807e767a
827f8380
70717476
6f727272
97968889
a6a4b0b2
7e829295
81807b7a
7b7d8385
68686f70
83837677
78788283
75747170
8b8a787c
b6b6a8a8
8f90afab
53526665
494a474a
8080605f
87878a89
7e807879
83818282
6f727477
70737375
98988785
a5a5afaf
817f9695
82827b7c
7b7e8584
6565716d
83817575
76758385
75737071
8d8b7978
b8b5a5a8
938faeab
595a6f6e
3d3e4f4c
63644948
74736f73
7373696a
8c8a8181
83848885
84848483
9a999292
a1a2aaa9
8e8c9997
9a998f8f
86859799
5e5e6d6c
7d7e696c
69687b7b
686a6263
85867574
a5a6999a
807e9798
5b5d6f6e
3e404f4d
6263484c
7575716f
74736768
8a8b7e7f
83848588
83838683
98969291
a1a1a8a7
8b8e9798
97999090
89859698
5e5f6a6d
7b7b6c69
66697a77
68695f60
84847676
a3a49797
7f7e989a
716d7f80
50506664
55544d4e
696c6563
74746766
9c99888b
91939798
94939493
96989a96
9b979e9e
938f9496
98949393
7b7d9092
5a585f62
7d7d6c6c
64637777
62625c5d
7c7b726e
94928d8d
74768b8d
6d6f7f81
50506362
56534f4e
6c6b6265
7474686a
9c988789
91959a9b
96939595
96989a99
97979b9f
93919597
96949394
7e7a9290
5959605f
7c7d6e6a
64637879
62635c5d
7a7d6e71
95928a8a
76768c8c
85848487
6a698480
5b5d5f62
78796a69
7b7d7b77
9b978888
94979d9d
9d9d9799
91939998
8c8f8e8d
87868f8c
83838383
6b687876
676b6161
908e8280
73738587
73706c6c
827f7b7b
91938a8d
78768a8a
84868486
6d698384
5c5d6061
77796b6a
7b7c7b7b
98978b8b
94969c9a
9b9c9896
91949a98
8f8c8f8e
86898d8f
82838586
6b697877
6b696061
8f8c8082
70708487
706f6b6d
81817c7b
92928d8d
7575898a
86868583
7f818e8d
6f707474
8f8f8280
83818f8d
8c89817e
8d8d8e8e
91938c8e
8c8b9092
82848387
7d7d8382
73767a7c
69686d70
87887274
a5a3a09c
8c8d9d9f
7b7d8082
83847f83
89858785
79788181
88878483
7f7d908f
70717577
8f8e807f
83828e8d
8c8b7f7f
8f8f8e90
91908e90
89899392
82848483
7f7d8382
77757d7a
6b6a6e6c
85887375
a7a69da0
8a8da09e
7c7a8180
85858281
88878786
7a7b8082
888b9193
91908789
90919597
77758180
8e8c7f7c
88879591
8b887e80
adae9c9d
8587a2a5
61626c6b
6f6e6769
736f7171
7e7d7273
7d7e7f7e
6265706f
76766561
a09f9091
95959e9d
8c8e9091
7a7a8884
8a88918f
93928b8b
8f909793
77777e82
8b8b7d7f
898b9294
88878281
adae9d9f
8585a4a1
60636d69
6f6e6867
73726f6d
7d7f7575
7d7c8082
63657071
75776161
a2a1918d
94959e9d
8e8c8e91
7b7a8784
88888a87
93938988
86858e8c
797b7576
8e8e8584
80818b88
95948183
bab9abae
8e8daaad
5b5e6e6b
60605d5e
60616667
68666363
6d6d6f70
5a5c6464
81826765
a9ac9fa0
9a9ca3a3
96959997
8b8d9195
898b8786
928f8987
86858f8d
7b777577
908e8786
7e80898c
93918081
bbb9acab
8d8caaab
5b5a6b6e
61605d60
64646667
67686465
6a6b706f
5d5d6163
7f806465
abad9c9f
9b9da7a6
9795989a
8a8c9495
88888887
8a8b8685
7e7d8586
75776e70
8586817f
7e7f7f82
9b9e898c
bbbab0b0
9796b1b5
63647677
63666265
57596365
5c585757
69655f60
66666665
8d8d7272
aaaaa0a0
abaea9ab
a2a4aaa7
93949a9d
88898787
8a8c8686
7e808687
76777170
8686817d
7f7e807e
9a9e8889
b9bab2b1
9697b1b2
6563787a
64676665
58566264
5b595555
6866635f
65676764
8e8b7373
abaaa2a1
aeabaaac
a1a2aaaa
96959c99
8788888a
7f7e7f82
7b787b7d
71727072
77757475
8a88817d
9a979190
a9ac9c9f
9f9cafab
7374888b
6d6d7372
4a495a59
59594445
78776364
7f7e7b7c
928e7f7b
a0a29996
b1b0a9a6
9ea0adac
94949a9a
85888a8b
7c7f8181
797c7b7d
736f7371
77767174
8b887e7d
989a9391
a9ac9f9d
9d9eafac
75768a88
6d6a7370
4c4a5958
57574448
78766663
7c7f7a7a
8f8f7b7f
a4a29995
b0b3a7a7
9ea1aeae
96949d9d
89869290
82838385
84848a89
6f72777a
82817a79
93939190
83858f8c
8a8e7c7e
9c9e9999
84869493
6f6f7c7e
43445759
57574343
82816e70
82858689
84827e7c
90938887
a3a69b9a
9796a0a2
888b9492
87889093
83828281
85868c8c
716f7876
85827a77
95958f93
82848d8e
8a8d7d7d
9f9f9696
84859392
706e7c7e
45475955
57594643
837f6f6f
8185878a
84837a7c
94928889
a4a39b9c
9593a3a0
88899493
80818f8d
807e797b
87868787
767a7b79
91938385
8d8d9798
71757f7c
86826f71
a4a49392
96959e9d
7a7b898c
4a4a5d5d
5b5d4e4c
82857373
7b798886
78787071
888c807e
95949190
86898b8c
76788383
7f828f8e
807f7b78
8588898a
76767a7a
90918481
8c8c979a
73737c7b
8285736f
a3a39592
96979d9e
79788d8a
4e4a5c5e
5d5d4c4b
84827171
787a8488
75787074
888a7d80
94919390
86858d8f
74768282
78788589
82817675
94938c8f
86848b8a
908f8a8b
8585928f
7578787c
92917f82
a2a3a19d
9a9ca1a1
83818e8d
61646d71
65665f5f
80807574
6f6f7c7d
6f706a69
8b8a807f
8b8a8f8d
80818584
61607573
777a8986
82807477
91938f8c
87838b8a
8f918c89
86839291
77757a79
90938180
a3a59f9f
9b9da1a0
83818d8e
6561716e
63645e5c
817e7777
6e6b7a7c
71726a68
8d8b7f7f
8c8a8e8e
807e8387
61627574
6b6a7b78
7d7b6b6a
9e9d9394
87839695
7e7f7f7c
7a7a7d7c
88877c7d
aaaa9d9a
a19eabab
928f9b97
7e818985
72727473
6b6c6967
807f7578
68697a78
6a6c605e
92918280
8789908e
86858a8e
5a597675
6b697a78
7a7c6d6a
9e9f9593
85879796
7f7d7e7f
7d7a7e7c
89897e7c
a7a89a9d
a1a1aaa8
92939b98
827f8887
73717576
6e6c6967
7d7e7578
67677b7b
6a6b625e
9490837f
898b908c
86838b8e
5a577676
5e60696d
7a7a6462
afb1a09f
8386a0a4
71717071
7e7d7979
8e8c8182
a2a29c9c
86889794
7a7a7d7c
827e7c79
807e8080
6e6c6e6d
7679726f
5d5f7271
6e6a5a5d
93948485
898a8c8d
90909594
65667878
5e626b6c
7d7b6165
b3b39c9c
8485a1a0
6f6e7170
7e807878
908e8282
a3a3999c
85879693
7d7b7c7c
7e81797a
807f7d7c
6b6b6b6e
75786f71
5f617473
6a6e5c5a
90928784
8a8b8a8e
918d9894
65647a78
53535e61
74745559
b4b3a09d
8487a3a3
73736f70
7f7e7476
8b8a7e7e
8a8c8e8f
71717879
6c6d6566
827f6e6c
83878684
6d6f7672
6e6d6b6f
62626c70
75716265
95948a8a
9a9c9794
9998a5a5
75768283
5153615d
77735558
b5b49f9d
8685a5a5
72747070
7d7f7676
8b888181
8c8e8b8e
6f6f7b79
6c6d6766
82836e6e
83838787
6c6b7574
6f716f6b
6162706c
74726461
95968c8b
9e9d9494
9c9ba6a6
74758283
51506060
6d6d5457
a9a79395
908da0a1
7d807d7b
84817a76
8e8e8682
87878b8a
74757977
6a666764
868a6e70
8e919695
6b6e7e7c
6b6e6769
73727073
89877879
a8a49b9e
b4b1acae
9d9eb4b2
827e8688
53525d5f
6e6e5554
aaaa9693
90919fa2
7e7c7b7d
84837778
8f8d8582
8887888a
76747a79
67686868
888a7070
908f9696
6f6c7e7c
6e6d6666
74717072
89887578
a5a89d9d
b3b2aaac
9e9db3b0
807e8687
6460696a
75756465
9a968b89
9c9ea1a0
8a8e9090
81817d81
8f8e8385
8c898c8b
7c7b8484
6b6a706f
888a726f
94979797
6e708182
74746e6d
8f8e8585
a2a09594
bab9acae
bdbcbfbe
9697adae
85848281
63646a6b
75746566
9899898a
9f9b9f9f
8e8d9393
81807d7d
8e8d8587
8d8d8c8b
7c7f8584
6b676f6d
8a897071
9796989a
72708484
77776b6e
8d8d8182
a2a09392
bcb9b0af
bdbebbbd
9799adab
82828384
a5c30114
40720ca2
0000c000
c0000000
66000000
96000000
00000000
20f1c000
fe800280
10001000
4680c680
c280d280
6a806e80
3c804c80
08805e80
f080b480
5080d080
60806480
56bbc640
00000000
00000000
8b8a9a9c
5d5e6a69
65655451
a7a87475
afaeb6b4
77798788
817f7676
88888989
75758684
79796f6f
a6a39497
7e81989c
8d8e777a
babaa5a5
a8a6b2b1
75798385
6f716c68
65646a69
60615456
908f7376
8a8b9a9b
615e6969
62625354
a6a77673
abafb4b4
78768687
82827979
88878689
75748687
777a6d70
a6a39798
8080999b
8c8f7877
bcb9a3a2
a6a6b0b3
76758583
7070696a
65666869
5e5f5354
8d907573
8686a09f
56586665
51514345
9b9a6968
a5a8a7a8
8c909294
8d8d8e8b
80828987
615f6f70
79765e60
b0b29c98
8a89a9a6
7f807874
b4b69b99
b5b5bab8
8e8e9ea2
70717272
69696b68
6a6b5c5b
9fa08783
8588a1a2
55546465
53514243
9c9c6667
a8a5a5a7
8d909290
8d8d8b8b
807f878a
625e6e6d
79796060
b0b19998
888aa7a7
7e7e7677
b3b49999
b7b3b8b9
8d8e9ea2
6e6d7272
68676a6b
686b5f5b
9ea18484
8c8ba8a9
55546b6b
57584243
9c996f72
acaca7a3
9fa0a4a3
8e8f9495
8a868f8d
615d7373
6a6b5757
9a998084
71728d91
676a5c5e
abab8887
b0b1b2b1
9b9ba8a6
7f7f8886
77777777
807c6f70
b7b59d9b
8b8da5a6
56556869
57574242
999c726e
aaa9a6a7
9f9ea1a1
908f9393
8a888d8e
5e5d6f73
6c685753
98988181
71728d8d
66665c5f
aba8878a
b3b4b4b3
9a9da4a4
7e828686
77777676
7f806f70
b5b79c9b
8e8f9d9c
60607a77
5450484a
97966e6c
b7b7a9ac
afaeb2b4
9696a39f
8e909191
7c7b7f7e
7c796c6c
90918180
6e6d8586
585b5757
8e8f7475
a5a8a2a2
acaaa8aa
96969e9d
84878687
8d8a8083
b6b2a4a7
8f8d9b9e
60647979
53534c4a
99976e6c
b8b7a8a8
b1adb5b3
9596a3a2
8e8f8f90
797a8080
7d7a6c6c
8d918382
6d6b8582
595c5b59
8e8b7474
a8a6a29f
aeaaa9ab
98949fa0
87858486
8d8c8182
b5b4a6a8
96959b9c
807d9594
5a5a6568
9b9c6f71
c2bfb6ba
a3a6b6b3
8c8c9593
9595898c
a6a69596
93959798
7e7c7f81
65657474
615e5e5b
908c7b7a
97999a9b
a0a09a98
a19fa19f
97949698
8d8c8e91
a5a59e9f
97989a9c
7d7f9294
5e5e6765
9c9a7373
c2bfbab8
a6a2b5b4
8e8b9294
9397888c
a5a49894
94939998
7c807f82
63657375
5f615d5c
8c8c7b79
979a9c9c
a1a09996
9f9f9ea0
93969999
898c8d8f
a6a89f9d
9c9b9d9e
9c9fa8a5
7977898d
abab8787
bdbdc0c0
9696a9a7
80818587
89877c78
b7b59696
a8a6b6b6
7b798583
6a6d7473
67646363
96958180
a09da0a1
9b9c9796
a9aba1a2
a7a4aaac
8c8b9d9d
9f9e9799
9e9d9b9e
9d9da8a9
7a778d8b
aba88384
bfc1bfc0
9397a9a8
81818686
88877c7a
b7b79597
a5a4b2b4
7c798384
6b6c7575
65646262
99957e7f
9e9da0a0
9b999896
a9a99fa1
a6a4aaa8
8c8e9b9c
9c9d9799
9b9a9899
a5a5a6a4
90939b9b
b6b99d9e
a9acbebe
817e8c8d
8585797c
88878081
b4b19494
a0a0b7b3
65647574
686b6965
72756a67
b0ae8c8d
acafb6b6
8e8e9391
acaf9b99
bebebbbd
a1a1b5b4
97989d9b
9c999a99
a5a7a7a3
90929c9e
b8b99ea0
aaa9bdbc
7d7e8c8b
8184797c
87868181
b5b39492
9e9eb7b3
65657777
686a6667
75736a66
adae8e8d
ababb7b4
8d8f9192
b0ac9b99
bcbbbebd
a0a2b7b7
99959a9b
9293918f
aaa79c9b
afafa6a3
c9c8b9b6
a7a6bcb8
83848886
94948484
91939796
a3a69595
9798adac
67667375
71716768
7a7a7273
adaa8786
b9b8b8b9
90909b9a
a9a79796
b6b6b4b5
b0b0bcbc
9697a1a4
95938e8d
aaa69899
adafa3a4
c9c8b6b7
a9a7babb
83818989
95948381
93939797
a3a29693
9795adab
64667276
74746669
7a7c7373
a9ad8787
b7b6b6b5
90909a97
a7a59695
bab7b5b4
b1b3bbba
9496a2a2
8a8d8a87
a1a19496
abad9a9b
d3d4bebc
afafc8c4
878a8c8e
a8a89193
9f9fafaf
9a9c9c9d
8c8e9e9c
69697778
81806d70
86878885
95957f7e
b4b5a8aa
8e8f9e9e
95998d8c
aaaea1a2
aba9b8b7
75799692
8d8b8689
a09e9694
adac9d9a
d2d0bfbd
acaec7c6
8b898b8f
a6a59490
a1a1afae
9c9c9c9c
8b8f9e9f
696a7878
81826e6f
87848688
94957d7d
b4b7a7a8
91929c9e
9897908d
aaaca2a2
ababb8b7
75779295
827e8180
95958584
a5a69794
cfd2b9b5
bdbdd4d0
94929fa3
abad9f9e
afaeb8bb
9fa0acaf
8d8d9b9c
78787f7e
8c8c7b7b
7d818e8f
706d6466
a3a48989
9493a1a2
8987908e
96929094
7f819494
5e5f706f
7e828084
92938586
a4a79698
cfd1b8b7
bdbfd0d1
9692a0a3
aaaba19e
adb0bbba
9e9eafaf
8e8e999b
7478807f
8a8b7a7b
817e8e8f
706d6566
a4a38c88
95969fa1
88878d8f
93969094
837f9498
5e606e72
6f6f7d7b
86847071
90938c8c
afb09898
aaaab7ba
8e8f9c9c
9e9b9f9d
b3b5b1b0
9ea1b8b6
7f7e8d8d
76777a79
7e7c7977
706e8082
64646161
90907c7d
92919b9b
83828d8f
8e8c9193
64618183
5351595b
6d707c7c
8383736f
928f8a8a
acac9c9a
a9adb7b9
8e929c9d
9a9e9f9f
b3b4b1b2
9ea1b5b7
7e7d8a8c
77737c7a
7d7e7679
6f6e8281
65645f5e
92927c7c
91939a9b
84828e91
8b8e9192
61628282
54555857
6a6c7274
84856769
8b8c8d8d
7f7d8181
87888a8a
8f8d9593
8b8b9a9c
acad9e9d
aeadb7bb
85849195
6e6e7576
71706f6c
6f707677
7776726f
89888281
83849390
6e6e7c7f
787b8180
5b5e7171
71706868
6d6e7374
85846766
8c8c8d8e
7f818182
86898b8b
908f9393
8a8c9a9c
aeaca19e
adaab9b9
82829594
6a6d7679
6e6f6c6e
6d6e7579
73747070
89898185
84849294
6a6b7c7f
7a778081
5c5d7374
7474686a
93938d91
8c89888a
7575787b
83847d7a
97998b8b
9999a09c
61607976
76745e60
7b797e7f
8a887a78
a4a4a0a2
928f9896
8b8a9191
68697677
81817275
7f828f8b
7e7e8485
7c7c8386
8c8d797b
b6b9a4a5
9391918f
8b888b89
79797a7a
86857c7b
95988a8a
96969d9e
62607879
73776061
797a807e
8b887777
a5a6a29f
938f9694
8c8c908f
66687577
81837672
81838d8c
7e7e8581
7d7a8486
8a8b7c7b
b9b7a4a3
92939ca0
7d7e7d7f
7d7d7476
807f7e7d
89898384
8b8d8d8e
5a5c7074
72725959
77778181
72706768
95948688
999b9598
908e9597
6567787c
65696665
66656e6f
66646767
7e827471
96928987
a4a69c9c
94909d9c
7c7e7f7c
7e7b7474
82807d7e
8b8a8384
8d8c8b8a
595d7170
74745655
777b7f81
706f6a6a
98958687
9b979595
92929496
69677879
68656465
65646e6e
64666364
7f817474
92948688
a5a49a9c
9698b2b1
7675797a
71716f70
88877573
9c9d9296
97959a9b
67657e7d
7e7e6161
8a899395
5d5e696c
7c796565
9c9b8d90
8f8fa19d
6c6c7f7f
62616766
595b6563
56545857
79796062
999a8e90
908f9395
9999b0b2
7674797b
73736c6f
87847575
9b9b9594
9697989c
64677f7f
7e7e5e62
8c8d9596
5a5c6c69
7c796465
9c99908d
90909ea1
69688080
605f6766
595a6366
53525959
797b6162
9a9a908d
918f9497
8988aeaf
6c6b6d6e
78786a6e
a9a9898a
c1c1c4c3
a6a9b5b6
73748f8c
83846d6f
9696a19e
67678280
7a7a6a69
a29e9294
8a8a9fa0
6c707c7c
78797a79
6261797b
4a465353
7e7a5959
9a9b979a
7a798788
8c88abab
696d6e71
77786a6e
acaa8d8a
c5c1c2c2
a9a6b5b7
73738e8f
8685716d
9897a1a1
6363827f
79766967
9f9e9294
8a89a3a0
6e707b7a
7c797b78
6163787a
4a495053
7c7b575a
989b9696
79798a88
8282a6a6
69667171
7675696a
b9b98f92
d2d4d5d9
9c9cbebc
76798784
95948180
a29eaead
6c6b8b89
6d6d6664
96998586
817e9999
6a6c716f
95948488
7f809798
55536765
7e7f5d60
a1a09c9f
84869698
8083a3a2
696a7070
72756b6a
bdbd938f
d5d3d8d5
a09fbbba
78758783
98978182
a0a1abaf
696c898a
6a6e6564
96968886
7e7d9b9b
6a686e72
95938584
807d9498
54576665
7c7f605e
a4a09b9f
87859997
8d8aa3a5
7473807c
7f7e7977
b4b49997
bcbcc9c8
79799fa2
66626568
8f8f7a7e
999aa6a4
7e7e9494
78757878
96998a86
7d7d9b9a
63636668
a8a68c88
9899b3b3
605e7675
8989676b
adaea9a8
9796a6a7
898ca6a3
7576807d
827e7778
b6b59a98
bbbcc7c9
7d7aa1a0
66626768
92927e7d
9a99a5a7
80819598
76767a79
97978686
797a9a97
61656465
a7a48888
9995b0b4
5d607676
87856869
b1ada8aa
9998a9a8
908f9e9f
85878f8f
75748081
8a8c7d7c
8d909b9c
5c5b7c78
54555355
7a7c6b6d
8384888a
8e8c8c8a
88898f92
8c8f8987
7e7c9092
58566a69
87886d6e
878a9898
66677673
91917a79
b2b1acac
aeadaeac
93919f9e
8986928f
7777827e
8c8a7c7d
908d9c9b
5c5c7b78
53515555
7c7b6c6c
86838788
8f8c888a
88898f91
8c8c8988
807c9290
58576966
8886706d
8a89979a
69677575
92937979
b0b3aba9
adadadaf
8e8e9392
8f919697
66658283
6d6d5f5d
82848480
55536f72
44434a47
5d605656
71727172
98988687
a19ea6a6
82828c8d
7d7c8585
5c5d7270
6c6a6060
6e6c7171
65676362
95967e80
9da0a09d
a8a59a9e
8c8c9293
8f8e9793
66668081
6a6a6060
83808284
56527171
44434a49
5e5d5856
70716f70
9b9a8785
a09fa6aa
84848c8d
7f7d8584
5c5c6e6e
6d6d6361
6b6a7474
67676563
9396807f
a19f9da1
a5a79a9b
686c6c6a
78797c7b
52536d6f
69685051
7d7d7d7d
5f5b6b6d
585a5a5b
63616768
5e5b6465
9a987174
bcbbbcbd
7f7f999b
86897c7f
70708886
57555f5f
625e5b5b
7a7c696a
96998d8b
888a8b8e
97978487
6b686b6c
7b7a797a
54556f6c
66655354
7e7e7c7c
5d5b6d6d
5a5b5c58
65656766
5c5e6763
9a987372
babcb9b9
7b7e9999
89857e7d
70738a88
55565d61
605e5b5d
7b7d6b6a
98978c8d
898c8e8e
9a998488
4e4c5256
60625b5c
5e5f6465
7c7b6865
7a787d7d
66656968
76787270
6d697c7e
595a605e
9a9a6e6e
c5c7bebc
8a88a4a5
89888383
8c8b9396
7a788686
7e7e7a7a
807f7c7d
8d8c8584
7c7d7e7b
93937d7b
4f4f5252
61625b5a
5f616266
7d7a6767
777b7e7d
65676667
76776f73
6c6b7e7d
585a615e
9a9d7171
c3c5bebd
8786a7a6
89888080
8d8e9695
7b798485
7e7c7d7b
7f817b7f
8b8d8686
7d7c7d7a
93907b7d
42435254
4d4a4345
6e6a5d5f
8586777b
68677a7a
6f6e5d5c
a2a19192
7b7b999b
54585e5d
92956768
b8bbb1b0
8a8ca2a4
8f8f8785
9d9aa1a1
9997a2a1
9697a2a3
85848c8b
8b8f8488
81817e7f
8a897e80
44455155
4d4c4542
6a6b5d5e
85847979
68687b78
6e6f5959
a2a09191
7a78999b
56585e5f
92916a68
bbb8b0af
8d89a5a5
8e8f8788
9a9ba2a3
9a979fa3
9696a1a1
86878e8e
8d8d8688
7f7f8081
8b8c7d7e
58577072
504e4748
80806765
9395908e
716f8786
74756767
a6a59998
7c7b9d9c
67666363
8885716e
9b9d9191
8a8a9594
888a8885
a2a2a29f
afacb3b2
9796b0b1
7b7c8487
87887e7d
7b79817e
8a8a7c7e
56567072
504c4b48
80836867
94928d8d
6f6e8383
71756667
a8a59796
797b9c9c
63646464
8785716f
9b9d8d8f
89889193
8a8c8786
a1a4a29e
adacb2b5
9797b1b0
7c798683
8a897f7d
7a7b7f7e
88877a7b
