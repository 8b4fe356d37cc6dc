a5c30114
800c0c62
00003eb8
3eb80000
58005333
7affd99a
00000000
44444000
fe200294
13882710
0080b080
e8806e80
3880d680
f880ba80
80803280
fc80ac80
94805480
c2803280
4b8a765a
00000000
00000000
86897b7e
90949797
74758283
71726b6c
74737270
7c7d7172
a8ac9799
a4a6a8ab
91949c9d
6e6e7b7f
6d6e6b6b
63626d6d
5d5d625f
5b5b575a
6c6a5858
8d8e7d7f
898a8b8c
8f8f8a89
8b89908c
94918b8d
86877f7c
91949694
78748485
6e716869
72717173
7d7c706e
abab9599
a5a8a9a9
9392a09f
6e6f7b7e
6e6c6e6b
65636b6e
5d5f615f
5d5a5b58
6c6b5b5b
8c8e807f
878a8b8d
8e8d8b88
8b8a8c8e
92928b8b
9191898a
888c9695
78777c7c
68666a6a
6e6d6566
7a7c6e6e
97998c8d
9fa09799
a5a3a4a5
90919897
837f8989
70717a78
65686767
62606360
6b6a5d5d
83817877
787c8084
7c7e7676
80847c7b
8c8c8888
9493888b
8b8b9694
74757e7e
68676b67
6c6c6564
7b797070
9a978f8d
9e9f9898
a6a6a5a3
91909998
8280888a
706e777a
6665676a
60635f62
686b5c5f
83837876
7c788080
7b7a7679
82807e7c
8c8d8787
9b9a9696
87879595
787b8081
5f5e6a6a
67675f5e
7a7a7275
817e7f82
8b897f7b
a6a89d9b
aba8a9a9
9794a4a2
7a7c8a8a
6c6a7673
62626263
62625b5b
777a6b6e
7c797f82
71707171
86887a77
8a8a8a8c
9b9a9596
87869594
78777d7d
605e696b
6a6b6160
7c7a7676
80807f82
898a7b7b
a8a99d99
aaa7a7aa
9495a5a4
7d7c8888
69697372
5f626563
625e5b5e
78786d6b
7a787f80
70727070
87857b78
8b8b8a8d
9a9c9595
8d8c9a9a
7c7b8a88
58586d6d
60635b57
7d7e7475
74717f7c
74716768
92938280
a7ab999d
9d9da7a9
787a8989
6c6d7372
6e706e6c
67666d6f
73746b6a
80807f82
79777777
97948584
8f8d9997
99999493
8b8c9799
7d7d8988
5a5a706f
60625a59
7d7c7373
70708080
70746866
90917f82
a7ab9c99
9c9ca7aa
777a888a
696a7174
6f6d6c6e
67676e6c
7472686a
7f7d7e80
79787676
97948483
8d8b9696
8f928a89
928f9597
7d7b8e8c
57576e6c
585a5657
817e6f6f
73738485
61606563
66635e5f
8a887473
84869295
62617275
6a676463
82837c79
77798685
73737371
7d7d7f7f
80827b79
b0ae9699
a2a2b1b3
92918b8b
92929593
7b7c908c
57576b6e
57575754
7e7e6e6e
75748485
615f6465
65645e61
87897373
88889194
62627572
69686362
86857b7c
79768687
72756f73
7f7d8080
83807b7a
acad9696
a1a0b1b3
7c7d797a
8d918685
81819094
62627074
5c5d5f5e
89857472
84818f92
6262706f
4c485354
65685453
66677574
46455959
6a6d5354
a2a2908e
8e8ba0a2
73747c7e
6c6b7371
74746866
b5b49495
b2aec3c4
7c7b7a78
90908785
82839494
62627274
5f605d5e
87897073
8482908f
60637071
4c485653
64675352
65687778
46485657
6d6c5455
a5a38d8e
8e8ca1a1
74767d7d
68697374
75746668
b5b49595
b1aec2c1
71726c6a
83867775
81838889
71717977
76787473
8d8e8283
8a8b9093
74767e80
4f506464
55544f4c
55576165
4342514d
73725959
acab9797
908ea4a5
77778280
58566d6b
615f4e51
b7b68989
bbbacace
72726e6a
85837776
83828a8b
75757a7b
75777473
8c8d8382
8b889293
77778181
4e506466
56564e4d
57566264
42444f4d
74735555
abab9997
8e90a3a3
787b8183
58566d6a
5f625051
b9b68a8b
bcbacccc
676a676b
7b7f6c6d
888b8889
96968f90
a19ea2a2
90939b9d
7b7a8686
85867c7f
696a7d7d
60605e60
5b5b6366
5e5f5f5d
8382716f
a9a69f9f
8d8c9a9b
87888788
5c5b7374
595b4f4f
afb18784
b1b0c4c6
69676768
7f7d6c6c
8a8a8689
9595908d
9d9ea2a0
90919a9c
7a7b8386
88848080
67697e7f
5d60625f
585c6264
5e5d615e
8182706e
a6aa9ca0
8c8d9b9d
85858887
595c7574
5b5a4f4e
b0b08686
b0b2c4c7
68696a68
80837471
90918a8a
b2b19ea2
b9babdbf
8986a2a2
686c736f
87867374
77778988
72706e71
716e7270
82817b77
94928c8b
96989c9b
8183878b
8c8c8486
6d6d8280
6b6f5d5e
afae928e
a09fbbb7
6b6c6c6c
837f7271
8e918d8b
b3b39fa0
b9babdc1
8989a3a3
696b7371
868a7477
797a8587
706f7072
6f6d7271
7f817879
94958b8e
96979b9d
83818889
8d8b8888
6d698182
6c6e5d5d
b1b08e91
9fa0bbb8
69656968
8c8e777a
a09d9799
b8b9a8aa
b7b8c0c2
74769698
5c5d6060
81806b69
86888d8a
83858487
7e7c8080
8c8c8281
9a979895
81839192
6f737375
8b8d8080
8180898c
85887a77
aca99c9b
8b8aa9a9
68696965
8d8f7a78
a19e979a
b7b6aca8
b5b8c1c2
75779697
5b5e5d5d
817f686b
88868d8b
83828885
7c7e7f81
8e8d8584
969a9597
85859391
70717375
8b8b817e
7d7e8a8b
86847879
aaab9b9c
8a89a9a8
6866696b
92917b7d
9ea1a19e
a09f9f9f
a1a0a5a7
74768c8c
62616262
74746868
8d8e8887
868a8f90
7b7a807c
8a8c7e7e
8e8f8f90
72738384
61606163
74716667
74757375
8c8b7c7e
9a999c9b
77748d91
68696969
94917d7e
9ea0a0a1
a19ea1a0
9f9fa7a7
73758d8c
62646262
74746466
8e8d8785
86888f93
7a777f7e
8c8d7e7e
8e8e8e90
74718181
5d5e6361
70726769
76757374
8a8e7f7d
9d9a9898
7476918f
69697072
95927e7d
9894a2a2
7c7e8583
8b8c8286
81818b8a
71747c78
72717170
93948985
83859b9a
65657274
7c786b6d
7c7d7878
6f6e7477
5e626567
61605e5f
76746866
91918584
95959696
74748986
68686e6f
96947c7d
9895a29e
7b7e8686
8a898285
7f818b8b
75717b7c
7575706f
92928687
84859897
69677272
7b7c6b6f
797a7c79
71707673
62626565
5e5e5c5f
75756565
90918382
92919599
7675868a
9a9b9898
9ea19ca0
8f8f9f9e
6e6d7d79
89896c6f
94979a9a
57577372
69695356
89887d7b
86888b89
83858687
87878589
8d8c8c8c
8a878e8f
787a7b7b
87877d7b
7072807d
64666566
5e5b625e
74756767
9e9a9a9b
a19f9ca0
908f9e9b
6d6e7c7c
8b8a706c
93949b9a
56597572
66695354
878a7a7d
8986898d
82838585
86868987
8c8b888c
888b908f
79777c7c
87877b7b
7072807c
63676562
5d5b6061
77776666
9d9a9392
aeaea9a8
9f9eabac
81848a8b
8c8c8181
80818b8d
62656968
7e816a6a
82848182
86868080
93939090
92929692
9294918f
86869191
76757374
91908183
72738082
6f716664
77747273
7e7b7676
9e9c9492
b2aea9ab
9f9eada9
81838b8d
8b8b7e82
83828a8b
65636868
80816b6a
84848181
8a888284
96949293
8e909394
94938f8f
85889093
75727372
94918180
73708282
706e6666
74737472
7a7e7676
94948a89
aeaea6a6
9d9eabab
99999a9b
8b8d9594
6968797b
63615556
8c897474
7b7e8586
8689797a
a5a59b99
9c9aa3a2
94929194
7b7b8a88
76776a6a
96978c8a
686c7f7f
71736160
888a7f81
8c8f8e8f
96938b8b
afada7a4
a19eabab
98989b98
8b8a9295
6865777a
60605455
8c8c7476
7e7c8282
87887877
a3a39b99
9c99a0a1
96969392
7a7b898b
77786969
9a978b8b
69687d7d
7272605e
898c8083
8f8d8f8c
908e8586
9b9d999c
92939495
9ea2999c
7d7d9799
514f6262
5c5c4748
888b6e6e
7c7c8084
9393787b
b4b3a7a8
9b9ca8a8
8d8b908f
72737c7e
82806a69
a1a09895
6969807e
716d5b58
94948183
a09e9ea2
8c8c8688
9e9b9a99
92949495
a1a09c9d
7f819899
504f6566
59584545
8a897171
7d7b8384
9393797a
b4b3aaa8
9a9baca8
8b8d918e
706f7d7c
7f806c6c
9ea29995
65698080
6f6e5959
95958585
a1a2a2a1
92948a8a
adada4a6
a0a1aeae
979a9c9d
93919497
73738485
585c6060
78776665
86858a8a
7877807e
afb38385
9d9da9a8
84838f8f
696b7273
898a7070
a7a4a3a6
65648281
70705c5b
999a8184
afb1aba8
9695898c
b0afa7a3
a1a1adae
9a979c9b
93929793
74768185
585b5f61
77766666
85848c8b
79797d80
b1b38385
9c9eaca9
87848b8e
68687376
898a6c70
a5a4a2a5
65657f82
6d6e5c5c
9a988181
afb1a9ab
8c8c8886
a09d9a99
92909599
9fa2989a
8c8b9ea1
5d5e6f6f
4b4c4849
7475605f
84828c8b
7a7a7d7c
a1a38e8e
9a979fa1
8f8d9194
6966797d
7d806966
9ea0a0a0
79768d8c
77766e70
93958482
b5b3a9ab
8d908887
9d9d9c99
918e9898
a1a29997
8b8da19f
5b5d716f
4f4c4a47
74775f5d
84838c88
79777d7d
a2a58f8c
999ba19f
90919392
65667a7c
80816766
a09e9c9d
77788a8d
77777071
96928283
b5b1acaa
8a888b8d
8d8e8d8f
84858686
97978e8e
7e7d9697
54556868
49494845
6c6a5855
7a787d7e
7c7b7c7b
9b9d9191
a09c9797
a3a2a1a2
696a8787
6a6e5b5b
99978b8a
89889695
7c798185
8685797b
a5a69c99
8a8c8c8f
8e8f8e8b
82838683
9a9a918f
80819598
54546767
48494744
6c6b5654
79787e7c
7d79787a
9d9b8f90
9d9e9a9b
a1a0a2a1
69688688
6c6b5b5d
99998d8b
878b9496
7d7a8583
83847c7c
a7a59b9a
85859493
8b878082
85838786
85898481
73717d7e
5a596362
4d4d4e4e
69665758
72767376
7e7e7877
95988c8d
9c9b9390
a9aca2a4
726e908d
63625a57
9291797d
9e9fa0a2
7e7c9697
75777173
94928787
83849293
87878183
83878485
86868484
71707d7d
595a6460
514f4c4c
66695a56
76767674
7b7c7a77
96988b89
9b9a9290
a8aaa4a0
6f728f8d
5f5f585b
8f8f7c79
9f9da2a3
7c7e9495
76777171
90918989
79759194
84847274
8b8b888a
7a777b7b
79777576
6b6a7174
5b5c5d61
6f6d6165
75747372
7c7f7976
92938c8c
908f8686
9e9d9191
73768687
60625d5b
94947374
a1a4aaa9
706f8f8d
6f6b6a66
84867f80
78789091
85847174
8d8d8b87
7a787b79
77787473
6b6d7574
5b5e5d5f
6c6c6361
74747572
7b7d7575
95948a88
90938689
9d9a9194
72748786
60625b5f
95947476
a2a4a8ab
6f70918f
6d6c6767
84877f7e
64658484
70715e5f
898c8184
7a787978
8987777a
72738281
67666465
79776f6f
7a78797c
88887e7d
85889090
898a817f
8a898585
73777a7c
6a696768
94957c7b
989aa2a2
76768a89
7b7b7374
8081807f
65668684
7172615d
8a8c8582
78787a78
8888787b
74768380
65666666
77797070
7a7a7b79
84877c7d
88868d8f
898c8381
87878684
7374797a
6a6c6a68
9596797b
9b97a3a5
76758987
79787674
7f837e7e
4f517372
5a594544
88887170
87888484
96978887
73738a87
61606260
8a8a7778
8d8e9190
9190888a
8587999b
88878987
70707b7c
696d6a67
6f6c6a6a
9d9c8484
9898a3a5
7d808788
7e7e7e7f
78787d7f
4e517372
5a584845
87887374
8b898181
9797898a
71728989
64645f60
8b8d7977
8a8b8e92
91928b88
85879c9b
87878989
6e6f7978
696a6766
6e6e6768
9a998283
9796a4a5
7f7d8486
81817d7f
77767b7c
524f5f61
6c6c5252
989b8686
8b899798
68657572
6a6b6666
80817273
c2c1a1a3
c8ccd4d5
9895bbb9
82868b88
8d8b9191
64677877
66665f5f
7b7b706f
a19e8c8c
9a99a09f
90938f90
81818a89
6a697371
4e525f5e
6d6a5251
9998868a
8c8c9a97
67687375
6a6b6667
7e80736f
c2bfa4a4
ccc8d5d6
9996babc
85828a87
8e8d8d8d
67667778
67675f5d
7a7a7271
a09e8f8c
9a989e9d
91949090
7e828a8c
66667272
a5c30114
20a20cc2
00003e14
3e140000
a3006ccd
17ffc666
00000000
6f344000
fe200294
13882710
fa804480
28800080
b080e680
88805880
9c80dc80
7080b880
54801e80
4080d880
8f7d935a
00000000
00000000
98999290
7b7d8f8d
6c6b6a68
797a7374
81847b7a
a6a79493
b4b3b5b2
9599aaac
65648184
63605c58
706f696a
5d5c6566
4f525756
54585455
78786263
9392878a
93949190
9c9a9a9c
8f8e9597
93938f8f
99998f91
7a7b908d
6b696a6a
7b787471
85847c7a
a5a89492
b3b3b4b5
9997a9a8
63638483
63635a58
716f676a
5f5b6662
4f4e5655
56585457
78756262
9291888a
93969492
9a9a9898
8c8c9897
96968f8d
96939795
7b7c8987
6e6d6b6d
73736d6e
77766e71
9e9e8788
aaaaa7aa
9b9ea4a2
7d7d9190
6e707071
6c6d6e71
62606466
59595c60
5e5e5b5c
797b6969
8c8d8c8a
86858987
91908d8b
8b8b888c
94988c8c
96969495
7a798988
6b6c6e6e
71716d70
75746f71
9f9f8686
a6aaa8a7
9c9da5a6
7e7a8f91
6e6d716f
6e6d6d6d
5e5f6666
585c5e5d
5b5c5e5d
797d6968
8e8f8989
88878986
8f8d8d8a
89888889
97958d8f
8e8d9a97
7b78817f
69656e6e
66696363
76736e6d
93928382
989a9799
a4a69d9d
9696a4a2
89898f8d
7b777f80
686b6f70
61606768
5c5c5f5f
76746668
82848082
79757a7c
807c7876
8887807c
8e908887
908c9697
79797f81
65676e6d
68676266
72726e6e
93938281
999c9a98
a6a69e9e
9997a3a3
878b918e
78798381
6b69706d
615f6767
5f5d6262
75756466
8384837f
75787d7d
7f807676
87867f80
908e8a87
8c8b9998
7a7b827f
66647173
6565605c
75776c6e
7e817c7e
7e827e7c
9f9c908e
abaaa7aa
a2a2a9ab
8a879795
72747a7d
64626d6a
5e5c6360
6c6a5d5e
817d7675
72737e7b
74766e6f
8d908182
8c888c8a
8988989a
7d7c7f83
65627173
65645e5e
79796e6c
80817e7f
80807c7c
9f9d9090
aaaaaba7
a4a4a7ab
86889495
74727d7e
63616a6d
5c5e6363
6c6a5d5e
7d7e7679
74747e7d
76757272
8c908281
8a898a88
8e8c9e9e
84838b8c
60637477
5b5d5757
7b77696c
787a7e7c
6a696f6e
86847978
9e9f9294
a8aba9a9
878a9797
73717a7b
6b6a6b6c
6d6f6d6e
69696665
7d7c7270
79798283
7e7e7778
9c9b8c8c
85899391
8d8d9a9c
84848b8d
63617678
5c5d5a59
79776c6a
797a7d7c
6d6b6e6d
86867676
9c9c9492
a7a9aca8
8a8a9897
7572797b
6d6c6d69
6f6c6b6b
68686568
7b7f6f71
7b798384
7e807477
9b9a8e8f
85879390
908f9699
81829293
605f7473
54585856
77766263
7f7c8081
6162706e
63605f60
787a686a
95948e8d
72728485
64646164
76776b69
85818281
71707878
7e7f7272
7c7a8380
8e8b7f7d
b7b5a7a7
9390aeae
91939995
80849090
5e5d7575
57565859
76746565
7c7f8080
63626d6f
62605e5e
76766a6a
97988d8e
75728586
66646162
78766b67
84858281
6e717a7a
7d7c7572
7a7b8181
8c8f7e7d
b5b5a8a6
9191abaa
8b8c8587
878a9494
6666797b
595b5f5e
78786867
8d8c8a8c
68687d7b
504f5a5c
56594a4a
7a79696b
59576567
52534845
8e8d686a
9fa1a2a2
7e7e8f8f
73767575
6b676d6e
89867271
c2c2aeac
9b9ec0c2
8f8d8586
8b8b9395
66687979
595d5d5c
7c7b6467
8a8b8889
696a797c
4f535e5a
59564c4a
79786a6d
59596567
52524648
8a8c686b
a1a19e9e
7f7d9091
76737776
69696f6e
87897373
c1beaeac
9c9dbfc1
807f7373
86828989
7173797a
7172706e
86847a77
928f9090
7d7b8989
5c5b6f6f
4b4d4a4c
65625856
4d4e5656
56564141
96996e71
a5a5aba9
84849495
6c6f7977
4e4f5e5e
79775957
cac7a9a9
a4a4cbcb
7f837675
86868a8b
73717b7a
71706f6f
86857778
8f918e90
7d7c8685
5e5e716f
4c4b4c4b
62635757
4d4f5655
53564342
95986e70
a5a4acad
83849293
706c7a77
4f4e5e5b
777b5856
c9caacad
a4a3cdce
797a696b
86888687
8c908a8c
9a9a9798
96999a99
85838c8f
7f807b7c
78798185
5f5f6665
61645f5e
5c5d5457
686c5959
9d9a817f
a29faba8
8a8c9293
78788787
4e4e5e5f
74745353
c1c3a4a5
9b9bc5c5
78796b6a
86878786
8d908b89
9a9a9796
99969d9c
8281908d
82837e7e
78788482
5f5c6263
63655b5b
5c5b5557
696a5a58
9d9d7d7d
9f9faba8
8a8b9390
78778687
4b4d605e
70745251
c2c3a6a3
9d9ec8c5
7b796d71
88888887
a6a89798
bcbbb7b7
9a9ab0af
70748081
7e7b7170
80838789
6c6b7675
6d706c6c
76766c6b
898a7e7d
9d9d9091
8d8e9e9d
86858684
82808b88
5d596c6b
7f7d6160
b9bda4a7
8c89b5b7
7a7b6d6d
88888688
a9a89898
babcb9b7
9a99adb1
74728484
7f7b6f73
82808a88
6e6b7672
6e706e6b
7975696b
8c897c7f
9f9b9394
8d8f9a9d
87858286
83808b8a
5a5c6a6d
7d7b5e5f
bbbaa3a6
8b8bb9b8
85856f71
9c9c9394
b5b5a6a5
c1c2c2c6
8d8daeae
5c5a6c6d
72755f5e
8c8a8585
81838886
7f818180
85857b7b
95968c8d
93939a97
79778989
7f7f7376
928f9091
7b7c8387
93967c7c
b2b0adad
7576a1a3
88896f6f
999b9393
b4b7a8a8
c2c3c2c5
8c8cabae
5e5b6e6b
73736061
8a898786
81838784
7e7e8481
81837b7c
95988e8d
94949797
787a8a87
80807475
93939190
7b788584
94977d7e
b0b3adaa
7779a1a3
8e8c7776
a0a39b9e
a7a9a5a2
adacaeaf
81839999
5f5d686b
6b6b6161
87867a79
8c8e8e90
7e808a86
84827c7b
94948f8e
87889394
67657778
6766615f
79797276
787a7678
94968484
9b989e9f
65618686
8a8b7477
9fa39f9f
a6a7a2a4
acaaacad
7f7f979b
605f6a6a
68696060
88897a78
8c908e90
7f7f8789
81827b7e
91939091
88869290
65667875
6767625f
79787573
787b7478
94948482
98989fa0
65628987
94949795
92908f8f
81819093
5b5b6d6c
8a896a6c
92959f9e
4f4c6e6f
57564345
8a887473
8b889190
77788284
7d7e7a7a
86858789
87848988
77767f80
76767274
706e7878
58566564
4b4a5251
65664e4e
93939697
90918f8e
80839093
5a5c6c6e
88876868
96959fa0
4f4d706d
56564542
8a897477
89898f91
79788484
7d7d7a78
85878888
85838789
76777f80
79757276
706e7877
59566364
494a5250
66695051
9b9e9d9e
9da0a1a1
8a879d9d
6c6b7778
8e8f7678
8c8f999c
595a6e6d
6b6c5857
8b887e7e
88888b89
84848a89
85878987
8d8d8b89
8c8e9292
78788081
8485787a
7a7a8686
63626d6c
615f6463
6c6b605d
9d9d9a9a
9e9fa1a0
898b9c9e
6a6c7678
8e8f7977
908f9b9a
5a5a7070
6c6b5555
87887f7d
85888c88
83878988
85878889
8d8c898a
8c8e918f
7a798280
84827978
767a8585
65646b6d
5f616365
6b685d5f
a0a49695
aeb2afae
9595a6a7
7e7f8b89
8a8d8684
7b7a8c8a
66656666
7e816c6f
81858382
88898281
94958e8f
90929493
91939191
8c8c9492
76747c78
8b8c7a7b
76768a8b
66656b69
75737271
78777477
a4a39796
afaeb0af
9794a7a9
807e8987
8d8d8385
797b8d8b
65636965
8280706e
85838183
89887f83
96969090
93929793
95919090
8b889390
72767a7c
8d897c7b
79768a89
65666b6c
76767172
78767676
9c9c8a89
acafadae
9d9ba5a3
98999b99
84879391
63647774
62645857
89897478
807f8586
87857877
a2a29b9c
9e9ca4a2
93949594
7d808a8e
74726f6f
95928182
71748d8b
65656264
83867b79
90908f8e
9c9f8b8c
acadabae
9a9ba3a5
9895989b
86859292
61627578
6366565a
8b8d7777
807c8385
88887a76
a2a59a9a
9a9ea4a4
96939595
7f7d8b8e
72717172
93928582
71748b8a
63666363
86867b7c
8e8d8b8b
a1a09a98
b0aca9ad
9b9fa7a6
8481898d
8b8b8280
86848b8d
67647775
70706366
817f7f81
82848285
b0b28886
9c9caaab
8f8b9391
75747f7f
77796c6e
9e9f8b8f
71738f90
615e6062
8b897b78
a3a49b98
a3a09a99
acb0abac
9e9fa7a8
84828c89
88888083
86878d8a
64657478
6c706667
82808080
81808382
b1b08589
a09caaab
8c8c9192
77747f82
78756e6e
9b9e8d8d
72738e8f
5e616060
89877b7a
a3a49b9a
9c9a918e
acaba8ab
a09fa8aa
97969799
8e8c9296
71718080
595b625f
7a7b6769
83858889
7a787e7e
b1b18586
9da0adaa
88879392
6e6f7879
7d7d6f6b
a8a79b99
73739696
5d5f5e5d
8b89787a
b0ad9ea0
9d9e8f91
aeaea8a7
9d9da7a7
989a9b9b
8b8f9393
6f717e7e
5b5a5e61
7a786967
81818b87
7a7b807f
b3b38383
9d9eabab
88859291
6f6f797b
817e6f6f
a7a7999b
6f709494
5d5f5d5e
8a887a76
acb09f9e
9396898c
9c9b9e9c
94979494
a09d9a9d
8785989a
5b5b6c6e
51524a4c
79786060
8282888a
7c787c7d
a2a18c8d
9a9ca0a1
8e8e9594
6d6b807e
77796769
a2a29493
82829795
70707270
89887d7f
b3b49d9c
93958989
9b9c9c9c
93969695
a19e9b9e
83859999
58596c6c
50524b4b
78776064
84808889
7a7c7e7e
a4a48c8f
9a99a29f
8d8e9296
6f6e807d
78776a69
a1a39595
81809496
73716f70
88897d7d
b2b29c9d
9c99918f
aeada8a6
9e9ea9aa
9c999d9e
8f929897
74768685
5c5e6667
6b6b5e61
87877e7a
80808283
9a9e7b7c
9e9e9b98
a1a09e9d
73728c8e
65656362
95958180
8c909896
7f7b8081
807c7a7a
a4a48e8e
9c9d8f91
acaaa7a5
a09eaaa9
999a9e9a
928f9594
78788583
5e5d6865
6e6b5f61
88887c7e
7d7e8484
9c9e7d7a
9c9d999b
9f9f9c9c
70728f8b
66686063
96958280
908d9697
7c7b8083
7e7f7a7b
a4a38c8b
92958b8d
9fa19e9f
91959a98
a09f9b9b
9292a0a1
67697c79
4e4b5357
66665355
8b88787c
7f7b8184
96977a7b
9d9e9394
aca8a1a4
7b7a9699
5e5c5e62
8a8b7072
9ea19a9b
8e8d9999
74777b79
8f907979
95928c89
9fa09b9f
94949a98
a29f9c99
928ea19e
66687b7c
4c4b5753
66675756
8c8c7b78
7e7d8182
9896787a
9c9e9492
aaaaa0a1
7b7c9897
5c5f6160
8b8b716f
a2a1979a
8b8f9b9c
76767977
93907c7a
8b8b8d8d
8f90928f
89898688
999a9092
8685989b
5c5b7271
49484d4d
5d5e4d4e
817e6f71
7b7c7a7b
95997c7a
908f8a8b
9f9d9397
787c918f
5d5e6561
83846968
a9aba0a2
86829a9e
66686869
8285706d
8d8c8b89
908e9290
87878a86
999b9093
84879b99
5e5f6f70
47464f4d
5e5c4d50
8181726f
7c7b7a7a
9698797b
90918a8c
9b9b9595
7c78928e
5e5c6161
86846a69
aaa89f9e
83869e9b
6768696a
82816f6d
86838d8c
87898587
84858484
8c888785
77778184
5d5a6768
4c4e504f
5c5d5352
76746b6e
777a7877
86897d7b
88887e7f
8b8c8b8b
7b7b8485
6b696e6d
89887474
9fa09d9d
827e9090
7473716e
82837b78
86838c8d
878a8785
84878884
88898586
77788585
5a5d686a
4e4b5252
5c5d5253
74766c6a
79797575
88857c7c
8a8a7e82
8b8b888a
7c788384
6a696f70
86877575
a19f9e9b
7f7f9390
7673716f
8586797b
38374446
6768484b
92928787
96939e9a
75778486
58576265
7874595c
bcbba1a0
b3b2c1c3
9897aaac
86869091
888a8785
74737f7c
6b6d6a6b
696a6769
8d8f7676
9ea19f9f
7b7e908f
7a7a7677
7e7e8180
34374847
67654749
92968385
94979a9e
76748786
56576663
76755c5c
babba0a0
b3afc1c4
989aaca9
89859191
89868886
77747f7b
6b6a6b6d
696b696b
8f8d7775
9f9fa2a0
7f7b8e8c
7c7a7776
7f7e7f81
