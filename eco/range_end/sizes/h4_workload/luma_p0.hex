a5c30114
ffda10a2
00003e14
3e140000
1a003333
c4ffbeb8
00000000
56324000
fe800280
0bb81800
c46a3260
a07e2674
f0923288
a6a61c9c
30baf0b0
54ce86c4
8ce284d8
76f6d8ec
5900e83c
00000000
00000000
75776662
96948f91
65648282
4d4e514f
77775e5e
9ea08f91
7b7a9696
4a4a5d5c
46484748
5b5e4e51
9b997b7b
9c98aaa9
807c8581
999d8d8e
96979995
8c888b8c
7c7c7c7c
93978b8c
878a9696
a3a08f8f
77766366
9597918f
67648384
4d4d4f50
76745e5e
9e9e9193
7d7a9a99
4e4c5d5c
4a494544
5f5f504e
989b797a
9a98a8a8
807c8183
9c9d8d8e
969a9797
8c888b8b
7c7d7c7c
96968b8c
88889594
a1a2918f
75796663
8b8c8687
53506e6e
55554345
8b876e71
9c9b9897
86859194
5d607271
3d3f4a4b
58594447
98967d7a
9999a6a9
7a7a8889
7d807d7c
86847b7d
8c898485
878a7f82
9d9a9494
8b8b9797
9f9d8f8e
77756566
898b8688
51536f71
55514644
898b6e6f
9b9b9697
83839291
5d5f7370
403f4b49
595a4647
9a9a7d7d
989ca8a6
7e7d8585
807e7c7d
85887c7c
8d8d8685
8b888280
9c9e9393
8a889698
9d9e8d8c
726f585a
8c8c8483
55556f70
68644e50
95978484
989b9d9d
96949597
7c7c8d8c
4849605f
62604a49
93927d7e
9a99a0a2
8c8a9796
77748385
7979726e
81837c7f
9090807d
a4a79ea0
9593a2a1
9e9c9798
726f595b
898a8486
56557072
67675250
96988485
9a9a9b9b
93969797
7d7c8b8c
48496162
615f4749
9493817e
9b98a1a2
88889694
75778482
7b7d6e6f
81837b7f
8e8f7d80
a7a49ca0
9395a1a1
9da09798
70705a5d
88868280
5a5b7370
73755a5a
a4a39494
97989d9f
98989695
93929c9a
56547776
6f6f5355
9d9c8d8d
979b9d9f
95979da1
67678688
5d5e595b
75716667
8d8f7f7c
a19f9c9d
98979fa0
9c9d9c9d
74745c5e
86848181
595d7270
76755e5b
a2a09498
9997a19f
9b979496
93959e9c
58567573
6d705152
9b9c8d8f
97989c9c
96979f9e
696b8688
5b5f5a59
73736867
8c8e7d7d
a0a29d9c
99999fa2
9d9b9999
7d7c6c6a
7b7c8183
5c5c6966
7070595c
9b9c8b8a
63615251
82827a78
7f7d8381
6e6e7b7e
62616062
9c9a7979
9ca0a8a5
a3a0a8aa
62628c90
4b4d5150
71725d61
94958c89
9591999d
8a8c9291
91909394
7f7d6c6c
7d7b8081
5b5c6a6a
6e725c5c
9b9b8d8b
61625153
8383787a
817e8080
726e7e7a
6262625f
999c7b7d
9e9fa7a8
a1a3aaa7
65668c8c
494a514f
7174615d
9497888a
95939c9a
8d8e9193
94949391
8f8f8686
6b6c8182
4a485251
595a494d
84816f70
67665355
7b787573
73727977
5d606768
63605857
86847171
9f9f8b8c
9ea0a5a6
5b5d8687
4c4b4c4a
78796162
95979391
797d8c8f
7b787477
8a898887
90918783
6a6b817f
4b485254
57584a4a
83856d6d
66645253
7b797573
72747877
605f6666
63605856
86867170
a09e8c8a
a09fa9a6
5d5f8586
4b4b4b4b
77796162
98948f8f
7a798e8e
77797377
89898585
9c9c9092
6a6b8989
4c4d5453
4d4c4749
6a6b5655
78766865
7e7e8080
7373787c
5d5f6966
62625757
75756767
9a9e7979
9b9c9ea1
69698886
615f5d61
78796b6c
85878385
6e6d7471
5d5c6160
79796462
9f9f908f
6b6b8788
4c4c5255
4b4d4b4a
6b675556
79766564
7e7c7e7c
7676787c
605c6767
61625656
78756666
9c9d7676
9a99a29e
6a6d8689
61615d60
79796c6c
88868382
6c6e7471
5c5c5d61
787a6363
a3a28f92
75789293
494a5957
474a4646
686a5559
8a8a7978
87858d8c
79797d80
6d6f7073
5e626664
63635453
7e7f6566
84838182
7a7c8383
75797a78
6e6d6e6f
6f706e6c
605f6363
54525252
69685b5e
a3a3928f
75799193
494b5858
4a484444
67695558
8a8c7a7a
87868b8d
787a7d7d
6d6d7071
5f5f6663
62605354
82826463
8282837f
7d7b8281
77777678
6a6b6f6c
6f716c6b
5e5f6464
51545054
6a695b5f
9f9b8688
83819a9a
4e4f625f
54534846
74786965
898c7f82
8c8c8d8c
82848987
8b8b8685
66687f7f
58575050
615d6363
5e625a5c
8c8a7572
84878d8f
6164696a
68676060
48484f50
4b4d4343
54565858
9d9d8688
84819a96
4e4f5f5f
50524548
76756566
8c8a8080
8a8b8d8e
82818a87
88878385
6a678081
595a5151
61616564
6160595c
8a8c7375
87878b8f
64626a6d
69695e5e
48494f50
4a494242
54555456
8f918180
80829493
48485c5c
5d5d4446
898b7879
8585807e
8c898c88
83848b8b
95948a89
71738f8d
5f625b57
4d4c7370
3f414142
83835a59
8184898a
66666668
6f726665
48475051
514f4746
52555554
92938080
7f809393
46485e5e
5a5c4644
8a877b7c
85817e7d
8a8b8c89
85828b89
93958a8d
72728d91
5f63595b
4f4c706f
3f414143
80815b5c
85848d8d
65626468
72716767
47465051
4e504a46
55535456
8a86817d
86879092
57576868
686a5658
8c8a7e82
8e8b8c8d
85868888
86868180
74728485
52515f5f
66665e5b
54536f6e
36363f3f
76775150
7e7e8783
64636165
72736566
4f535b5e
52565053
61615c5e
888a7d81
87849292
5357686b
6c6b5855
89897e81
8e8b8d8c
84838686
84858184
76728283
50505f5f
66665d5c
52526e6d
33334242
77795252
7b7c8384
63646562
71716568
4f525e5b
56535150
60605d5d
8587837f
90909291
6a6b7b7a
74726869
84837f7e
898c8b8b
84888787
8e8e8485
83849194
59596a67
73746461
686b7f7e
4d4d5a59
7b7b615d
7f7f8382
64656868
67666161
5b5b6a69
57565859
70705f62
87847f82
8e8f9191
6c687e7b
75736669
82827c7e
8c8a8888
85858887
91918885
86849192
5b576a68
74746264
6b69807f
4e4c5959
7b7d5d5d
807d8683
65626769
65656464
5e5b6a69
54545859
6d6f6363
85898583
95979192
7d7d8d90
75777275
84837b7e
90908a8c
8a8e9090
94908888
8d8d9697
6d6d7874
8687767a
80809094
74747d7a
8e8e8481
888a8f93
67657475
56545c58
48464f4c
4e4e4849
57585d59
85878686
97989394
7d7c9090
76787575
80847d7e
8e8f8888
8d8e9090
94938a86
8a8c9493
6e6b7677
8788767a
82829392
73747b7d
91908184
878a9093
67657675
55575a59
46474b4c
4e4e4949
57585d59
81808484
94938788
7f7e8f90
76727070
8b898283
92919291
918d908e
8e8d8b89
7e808a8a
76787271
9b9a8588
9b9b9e9e
97939695
a1a3a29f
8f90a09d
72717e7f
55545e5e
4448494a
534f4a49
4f4f5758
7f838181
9491898a
807e918f
72736f72
8a8d8182
9291918f
8d8e908e
8d908d8c
827e8686
75777474
9b9b8687
9a9ba09e
97979697
a3a09e9f
8f92a09e
6f718182
55556160
45454a4b
514f494b
4d50565a
6e6f7273
83827975
78798585
75746f6c
95958686
8f8c9594
91918c8c
8f919493
6f717c7e
70726365
9d9e8483
a3a3a7a6
9ea0a29f
a7a7a7a4
8788a1a1
7372797c
5b5e6967
51505451
54565151
5d5d5d5e
70707576
83857878
7a768887
72736c6d
92968688
8f8e9493
8f918b8b
8e909494
716e7e7f
6f726362
9d9d8484
a4a7a6a4
a09ea1a1
a6a5a5a3
88879da1
7272797a
5c5b6668
514e5155
58585253
5d5d5f5e
54555b58
7575615f
77767b7c
7a797270
8c8d8b89
7e7f8688
8e8f807e
90929797
61607476
64655556
95917975
a2a29e9e
90939998
98999495
7978928f
6b6b6768
686a6e6f
58595c60
59595656
6c6d6565
5354585b
75755f61
77797b7f
767a7470
8c8d878a
7c7c8a87
8f8f7f7e
8f8f9796
61617677
64655557
95947779
a3a19d9f
91919a97
97959592
78769091
696a6968
6a6a6f6e
595b5e5d
59585457
6c6d6867
b5b2b2b2
a7a7abad
9e9da2a3
83858e8e
77757f7d
73727171
83817a7c
65647a79
65655958
9a9b8583
72738b8f
4c4b4d4b
66665152
5a585d5e
65675a5a
70707673
686a6e6e
61636969
53545c5a
504e4e4e
b3b3b5b3
a8a5a9aa
9e9da2a4
84838f91
7679807d
6f737371
82847d7e
65637c79
66685a57
9c9c8584
6f708d8f
4e4b4b4c
63624f52
5b585d5b
65655959
71747675
6c6a706f
62616b69
54555c5c
4e4e4c50
a6a5abac
8c909594
8f908e90
83848e8e
706d7e7d
5f5d6361
72736463
6a6b7272
81836f6c
a2a29c9d
615e8282
4142403f
615e4848
6a696165
8481726f
91929694
7f7c8a8c
67677577
575a5c5c
5a5b5959
a5a6abab
8c8f9496
918f8f91
87848b8d
6e6d817d
5e5f6061
716f6667
696a6e72
81826c6d
a2a29b9c
61628583
44453f40
5f5f4a4a
67696165
84816f71
95949493
7c7f8c8a
68667373
5a585d5b
5d5c5857
9ea2a7a8
84828e8d
81817f7e
82828284
66697876
5c5b5857
76786465
7472777a
8a8e7778
a7a6a4a4
72728d8e
54545758
63645553
7d7c7273
96968989
9c9da2a1
87879795
70737d80
64656868
71706665
a0a2a8a6
82808f8d
82837e7e
7f828481
68687879
5c5a5759
78756563
75747b7b
8c8c7777
a5a8a0a0
71718e8a
50545559
62655455
7c7e7372
979a8c8c
9d9fa1a0
88889597
71717f80
65666766
72726965
9c9da3a0
797c8b8b
77747471
7b777b7a
65676f6e
62615f61
797b6b6c
82817e81
8f918386
95959597
797b8081
64666968
79776461
a4a79592
ada9adaf
9c9ba3a3
91919999
797c8988
6c6e7472
7b796c70
9b999fa2
7a7d898c
76777271
7b7b797b
69696f6e
62625f5f
797a6d6d
7f7f8282
908d8386
93939999
797b8380
65666a6b
7b7a6261
a6a69496
acabadae
9c9aa2a1
92909595
797a888a
706d7374
797b706f
93939595
72748385
69676467
6f736c6d
75726e6c
8385787c
86898989
7e808787
75797b78
75767473
82837474
77777e7e
888b7775
c1bda6a6
b2b5c8c7
8b8a9b9b
86888b8b
78778082
6c707275
7e7b6d6f
93919596
70718584
67696366
70716e6e
73756f70
8585787a
8786888a
7c7c8384
77777a79
75747374
81807070
7b777b7d
8a8a7475
c1c0a7a9
b5b2c5c7
8c8c9d9f
8a8a8d89
79788180
6e6e7372
7e7b6f70
83858d8e
60637673
57585755
69696265
76796c6c
93958886
86839292
76747a79
696a7275
56545957
797a595b
878a8181
9a978784
cbc9b3b3
b6b9d0d0
83879b99
80818585
7a7a837f
6e6f7675
7d7f6f6e
86848e8b
63627675
595b5554
696c6665
77786e6d
94928884
85869390
7677797d
6c687371
58585a57
787a5c5a
8a877f82
999a8888
ccc8b0b2
b6b9cfcd
85839899
82808284
77778182
716e7775
7c7d6d71
8c8c8989
6d698182
67665959
67675759
85817776
99979290
7c7a8f8f
6a6b6e6c
5c5c6866
42414649
6a664746
8e8f7c7a
a4a39597
c5c6b2b1
b2b3c8c9
7e7b9495
7a777878
79787c7a
6d6d7271
7c7d7071
8b8a8589
6d6c837f
68655a58
6b695556
81817674
96988f90
7d7e8e8d
696c6e70
5f5e6966
44414a48
6a66484a
908e7b7c
a5a49393
c7c8b3b4
b4b4caca
7a7d9393
767a7579
77777a7b
6e6d7271
7c7b6d71
6b6c6a6c
69696b6a
6b6a5f62
72735557
8a8a8381
8b8a8b89
73747e7f
67656869
61606968
504d5556
6c6c5552
94947f7f
a4a39c9d
b3b3abaa
9a9eb3b2
73748484
7577716f
7c7a807c
6b6a7674
6e716967
686b6a6b
69686d6c
69676062
6f705655
878b8483
89898d8d
74748280
66636566
60646667
4f4d5657
6c6b5152
94957d80
a5a79f9d
b7b6ada9
9e9cb2b4
70748081
7977706f
7d7b7e80
68677273
716e6769
46484a49
5d5b5351
6a6a6162
7f7f5d5e
9d9d9796
86879695
69677978
66666263
70726c6b
6b6f6e6e
76796c70
94938583
9a9c9998
9c9c9a99
7e7e9494
6b68706d
70716c6e
6e6e7070
60606768
63625d5d
47484c4b
5f5f5251
6b686263
7e805c5d
9d9b9995
88879597
67677775
63646063
72726b6f
6e6c706f
76796f6c
92958482
989b9a9a
9b9a9a9b
7f7f9493
6a6b6d6e
6f6e6e6c
6e717272
60626a68
6561605f
3d3f4545
60604f4e
6b6d6f6f
8a866868
a3a7a2a2
88888f8f
73758183
65666c68
6a696666
5d5f6865
5e5f5d5b
9b9a6e6f
85859192
77787f7b
63606d6c
6d6c6364
6969706d
67646767
67656a6a
6f6b676a
3e3e4443
62604e4c
696d6f71
87866a6b
a3a49ea2
8a88908e
73748081
62646a6c
676a6565
61606965
5e605a5d
9d9a706e
87898f90
797a7c7d
63626c6a
6c6a6462
6a6b6f6f
63636467
6666696a
6c6b6869
4d4d5a59
706f5859
7170827f
8b8a6d6f
a9a7a0a4
9190a2a3
6d6c7d7e
60606064
73736a6d
8082807e
7c7d7d7e
a2a27f81
78778c8c
5c5d6667
56545653
71736160
68687373
5e5f5d5e
7271686b
7a797777
4e515b59
6e705a5a
71718381
8b87706c
a7a8a0a4
918fa1a2
6f6e7e7c
60626363
7374696b
81817e7e
7e7e807e
a3a18180
78798d8b
5f5e6867
53545656
72716361
68677174
5c605b5b
6f71696b
797b7877
6a687170
888b7273
7f7e9898
7f826e6f
9a9b9295
8e8ea5a5
68677679
6866615f
918f7c78
a5a3a1a1
9c99a1a3
a0a09ca0
7776908f
55546360
4f514849
77775f5e
6f6e797a
68696769
77777175
80817e7a
66667370
87887374
827e9c9c
7e7e6d70
98999395
908fa7a6
69667677
67695e62
8f8f7a7c
a5a6a39f
9c9da3a1
a4a4a09e
78748f8c
51526160
4d4d4a48
75755e60
6f6d7978
696c6667
79777175
7d7d7b7a
4d4a5051
5e5e5253
63675e60
73726a6a
8283807e
9495aba9
6a69787a
78796967
a8a69395
aaa8b1b2
8f909999
98969596
77788d8d
59576766
4d4d504c
6c6e585b
7c807877
84828080
73757f7f
787a7070
494d4d4d
5e5f5452
67636061
75746c68
84828082
9391a9ab
6a667b7a
7b796766
a9a99291
a9aab2b0
908c9999
99959599
79798a8a
57596667
4c4d4e4d
6c6f5759
7f807877
82808380
76747d80
77777172
3f3f4447
5b5a4b48
6e6b666a
605e6363
69696665
7e7e9392
66656868
888a6e71
a7a89c9e
9694a3a4
7b7c8686
87858b8c
7373817e
61606f6f
50515658
68655659
8a8b7575
9a98979b
6b6b8585
6e6f6663
403f4445
5b5e4b47
6f6f6a68
5e616765
6b6a6366
7f7f9391
65666968
88886d6e
a9a99f9d
9794a3a2
7b7a8885
89888989
75737e7d
6463726e
4e4f585a
64665758
8b897475
9c999798
6c6c8888
6e716262
4d4f5655
696a5656
79777678
50526263
5659514e
5b5b5d5f
696b5a59
84847877
56566d6e
53554749
8484706d
7e7c8c89
67686f6e
68686d6f
5a5a6765
5f5e5b5d
8d8c716e
a3a2a3a0
68698988
72746463
4e4d5556
68675356
787a7a76
514e6165
5857504e
595b5f61
6a6b5c5b
83857a79
59556f6e
55574746
85846d6f
7b7d898a
6a6a7272
6a686f6c
5a5c6766
5f5f5c5e
8a8a6e70
a4a1a2a0
6b6a8885
73756262
65686e70
817e6968
8c8d918f
4b4d696b
4d4e4445
58585854
6a6b5a5c
71747174
4e4d5e60
56584544
8b8d7976
7a7b8e92
63636869
70746a6d
6f6d7878
595a6262
7d7e6764
93929393
6562797c
7d7f6567
6565706d
7d7f686c
8a8b8f8f
4d4c6b6c
4a4e4442
58575856
6c6d5c5a
75717370
4a4a5e60
58584543
8d8d7879
7a7b918f
6264676a
70746d6d
6e6d7576
5b5a6565
817e6466
93929597
6362787a
7f7b6768
a5c30114
bfd410e2
00003e66
3e660000
7d003666
edffc666
00000000
24e94000
fe800288
0dac2000
826a7860
f67e7274
36924888
5ca69a9c
1eba10b0
80ce52c4
f6e222d8
80f6e2ec
02cb2850
00000000
00000000
8f91787a
98979f9f
71728286
64646663
8b887170
9ea19f9f
5c5e8385
4a4b474b
55595453
6566595a
a3a38884
9393a4a6
85848081
9d9e9698
898b9597
7a797f7f
68656669
88877275
93929494
9fa09796
8f92787c
98969b9b
72718484
66676463
8c887072
9f9ea09e
5f5f8584
484b474a
58555356
68655958
a4a48886
8f8fa7a5
85828080
9ca09997
8c899494
7c797d7d
68666766
87887574
96959694
a39f9796
8b8a7474
8a889695
53536969
57564e4a
86866c6c
9f9f9f9f
6a6b8a8d
49465355
494a4747
68665354
a3a18584
9491a4a5
827f8080
98998f8f
99959898
8c8b8d8c
7e7f7b7b
9695898a
8a889495
9f9f8f8f
8c8a7575
878a9595
51536d6c
58584e4c
898a6d6c
a0a29d9f
6d698b8d
49485256
4a484646
67655153
a2a08687
9292a4a5
81808082
9b988e8d
98989798
888a8a8a
807f7b7a
97968c8b
88899796
9d9f908e
84877574
7876898b
47445958
69664b4d
94968384
97979e9a
7e7e8c8f
5654696b
3d3e4340
67684b4d
9c9c8486
9695a3a1
7c7e8584
7d7e7c7b
84857a7a
8b8d8581
8b888180
9a9a9394
898b9a9b
9a9d8b8f
85877476
76788c89
43465955
66684949
96958284
96979e9e
7d7b8f8f
55536b6a
40414240
67684b49
9e9f8887
9793a5a4
7b7d8385
7c7d7d7b
87867c7a
8c8d8182
8c8c8081
9c9c9394
8d8c989b
9b998f8d
84806b6e
7a79888b
514e5b5c
7c7b5f5e
9a999494
96939d9c
92939a96
6e6f8787
46455454
6e6c5150
96988985
98989d9f
8a899392
74757f81
7c79706f
83837b7c
908f7e80
a6a5a0a0
9598a3a3
9f9b9593
84816d6d
77778b8c
4e4e595b
7c7f5f5e
9a989594
94959d9d
94929697
716f898b
45445151
6a6d5251
97988989
9799a0a0
878b9291
76738180
797a7372
82817e7e
8d907d7d
a6a7a09d
9498a4a4
9b9f9793
7e7d6d70
78798383
595b6061
8b8b6c69
a0a2a4a1
92939c99
9d9b9599
777a7575
6b697375
57576263
70716060
89898784
a8a89d9e
68679a9a
5e5c5959
76766668
8c8e7f7d
a09e9c9b
9a999fa0
9d9c9c98
7d7f6c70
7a778583
5a5a5e5f
8e8b6a68
a1a3a1a1
90909a9b
9a9a9597
7a7b7775
6c6c7573
58576261
71715f61
8d898683
a8a4a0a0
64649a99
5b5f5b5a
76736766
8f8c7c80
9e9e9b9c
9c9ba1a1
9e9a9b98
81847a7c
706e7c7e
5b5a5c5a
83826567
9ea09796
9796a09f
9c9b9798
7a7a807d
6a6b7878
57586162
69676061
7c7b7877
9ea19d9d
5e609a97
4f4b4e4c
7672635f
94978c89
96969c9c
8f8e9292
95949192
81817b7c
6e6c7e7e
5b5a5c5c
84816565
9da09996
99989ca0
9b9a9a9a
7b7b7e7c
69687674
5858615e
66696363
7b7c7877
9ea09a9c
5e619698
4e4f4c50
74745f63
97948a88
92939c9b
8f8d8f91
92949393
82868c8d
595c6e70
4c4d4a4c
68695556
8f8e7c7b
92939595
90908e8d
817e8789
7274797c
64636d70
5353625e
69696162
82828081
5a5c8482
4d4b4949
78786664
97949490
51516e6e
4b494745
56525454
83848c8b
59586f71
4a494a49
67675554
8c8d7f7e
92919295
94928f8c
7f818787
70747978
67636f6f
53546262
66666162
84818380
5a5c8483
4c4d494a
7c796262
96949490
50516d6d
4b4c4948
54555552
8d8c9c9b
565a7272
4d4b4c4a
55554a4b
76796263
83868185
83848081
8a868d8c
82848284
7e7c8985
52516565
6462595c
5f606262
66686968
5e5f5b5b
79796d6a
85868587
595a7170
53534f52
615d5759
8c8e9d99
5658716f
4b4a4e4d
5553494c
79776465
84838385
8083817f
8a888b8c
81818280
7e808786
50526668
6465595b
5d5e6061
69686866
5e5e5c5c
76796d6a
89878487
5a5a6d6e
51505152
6061585a
98999fa2
5d617b7d
45494e4e
4f504846
70706260
7b7c7b7d
72737977
8b8c8d8b
8b8b8486
8d8c9393
5b5b726f
686c6460
44444e4f
7c7c4b48
75767573
6e6b6b6e
7271716f
64656969
55595c5c
6c6b5c5a
99979e9f
5f607e7a
46494a4e
51504846
70736063
7c7b7e7b
7374777a
8b898d89
898a8684
8e8b9291
58586f71
6b6b6360
46424c4d
7b7c4b4b
73777773
6d6b6e6f
71746e6e
66656668
56555859
696a5b5a
999b9999
66658684
49464f4e
5c5c494c
7c787372
7c7c807f
73747b77
82818887
84878785
63647979
5d5c5657
69686768
3c3c504c
8b8b3d3d
80818a88
62626967
69676362
50515958
4f4d494a
5b5d5558
9c9b9b99
67688586
46454f50
60604848
78787171
7b798180
72717b79
81818686
83858784
66667676
5c5e5658
696b6566
3f3c4d4c
88874040
8482888a
63646a6b
6a6a6063
4f505555
4c4b494b
5c595658
95959291
67698687
44434a4a
6c6c5252
898a8686
807f8987
76777e7c
686c6c6b
62606361
64625c5c
6c6c6a69
4b4d5f61
4b4a4446
86846967
82828c8d
64616562
6e6d6465
474a5451
4f4e4649
53535353
94969293
66668887
46434c4c
706c5253
878b8582
7c7f8989
75787d7e
68686b6c
5e5e6461
61645c5d
6b696b69
4e4f6163
4a4b4245
85856967
81808b8e
65636465
6f706766
47485454
4d4f4a49
53545553
91918889
6e6c8a87
4e4e5756
777a5f60
908c8c8d
84858e8e
7f818487
82847f7e
6a687a7b
54555557
696b5f60
4e4d6663
3a3a3d3e
7c7a5958
7e7c8785
61635e61
75746866
52525758
54524e4d
5b5d5c59
8f908688
6e6d8689
4d4d5457
7b786060
8c8d8a8b
8585918e
7d7e8686
8282817f
69697979
57585656
6768605f
4d4e6465
3e3c3c3a
797d5759
7d7d8685
65615e60
72756868
4f4e5a58
52514d4d
5d5a5858
8f8f8683
7c7e908c
6164686b
7d796e6c
85868584
8b8b8f90
83818c8b
95918d8b
77758d8b
5a5c5d5c
75736765
5d607374
4a4b4f4e
7e7e6062
7d7b8584
63626466
676a6564
5b5b6566
55565654
6d6d6566
8e8d8486
7c7c8e8f
64626a6a
7d7c6d6e
87878585
89898e8c
8385888c
95928d8b
75768d8f
5b5a5e5c
74736768
605d7476
4c48504d
7b7e6162
7a7b8483
62656365
67686463
5a5b6766
55555357
70716265
8f8f8484
8c8d9796
73727b7b
7b7c7273
84878181
8a8a8e8d
84838e8c
96968f8f
7f819494
686a6a6c
87867877
7a788787
6c6b6e6e
88887e7e
84838c8c
66656f6e
5b585b5e
494a5052
53514b4b
5e5b5e5c
8e918786
8e8f9595
6f717c7b
797c7372
84868182
8e8e8e8d
8484908e
93948c8f
81809496
686a696a
8787787a
7b798886
6b6d716e
8b8a7b7e
84828d8e
63656d6d
5a575e5e
4c485450
524f4c4d
5d5c5e5c
8d8c8484
92929494
75748483
7a797375
8d8a8885
8d8e9496
89869493
8d8e8f90
7d7e8f8b
7c797573
9b998b8a
91959c9c
9290908f
9d9d9b9d
8c8d9a9d
6d6c797c
52505b5c
44444649
504f4649
53505658
8d8c8385
94939497
75778485
7c7b7373
8b8a8686
8e8e9296
898a9494
8f8d9090
80808e8e
7a7d7476
9b99898a
91939a9a
91908e90
a09f9d9b
8f8b999c
6a6c7c7a
4f525a5b
42454549
514d4749
4f4f5659
79797676
8b888587
6d6d7f7f
7e806d70
9797928f
88859596
8d8c9290
84879495
696d7d79
7c796e6c
a09e9092
a3a1a6a4
a0a2a3a2
a7a5a9a8
898da09f
7273807c
595c6767
4e4d4f4e
55544e50
57585b5d
787a7875
8a8c8686
6e717c7c
7d7e6e6e
94978f91
89889797
8d8c9194
86849591
696b7d7a
7a7c6d6e
9ea2918f
a5a2a5a5
9fa0a3a2
a6a5a6a9
8c8a9f9d
72708080
595b6566
4f4e514e
52524f4f
59595d5d
b7b6acb0
b4b3b5b3
a7a6b1b2
8282969a
7d7a817e
75747e7c
86857e80
797b8988
5e5b6864
7d806864
8b8c918e
5c5b7677
61615b5a
6d707979
615e6867
66676365
64676361
6a6c666a
60606b67
52515b59
b8b6aeac
b3b2b2b4
a9a6b0b3
7e819896
7a7a8180
76787d7d
87877f80
78798886
5f5e6464
7d7f6866
8d8a918f
5c5d7877
62605b5b
6d71797a
5f5f6a67
66676465
65656463
6b6a6767
62646769
4f53595c
b6b5aead
a6a5aaac
9b9da5a2
82839393
797a8285
6c6e7372
807f7578
716f817f
6060615e
8f907675
83859698
4c4c6767
54534f4c
5c5a6664
595b5c5a
77786c6a
73727272
68696a69
5a596563
4d4e5453
b3b4aeb0
a5a8a9a9
9b9ca3a5
81849493
7b7a8485
6c6f7572
807d7478
716f7d7d
62605d61
908e7672
81849497
484c6665
53514b4c
5c5b6865
595b5959
7975696c
70727473
68686c6b
5b5d6565
4c4f5354
a9a7a7aa
8f8f9797
8f8d8f8b
87888e92
73758386
5a5d6464
6d6a5e60
6a6a7272
77776c69
9d9d918d
78759598
413e5555
4d4f4646
62636262
73736a6c
96978986
8b8b9597
7376807c
5e5e6768
56595957
a5a7a7a7
8c8d9795
908e8d8e
85889191
74758482
5d596465
6d6a5d5f
6e6c6e70
75786a69
a09c8d90
75779598
41405454
4b4f4546
62646163
7072696b
97988787
8a8d9594
74757f7d
5d60676a
585a5757
a5a4a5a3
87849492
7e817e7c
80848180
6f717c79
575a5e5c
6f705f5f
7778787a
817e7575
a5a39494
86869f9e
55536c69
57575452
7773676a
8f8b807f
a3a19999
9397a09f
7f808a8a
67677175
64656563
a1a2a7a6
83839091
81817e7d
82818482
6f707c79
56585b5d
72705d60
77767b78
81817473
a3a59693
82869e9e
57556a69
57555254
7575686a
8e8e8381
a1a3989b
94939ea0
80818b8c
66697374
66686563
a09c9ea1
7d818e8d
73737270
7a7b7777
6b6a7374
61605f5d
73716666
7f807e7e
88888480
97969493
7e818b8c
6a677578
67666464
98998080
b0aea9aa
a3a2a8ab
97979b99
87889391
75757e7a
6e6f6f6e
a09fa1a1
80818c8f
72757171
7e7a7878
6c6c7074
62605e5f
74756564
7f7f7d7c
87878083
95939093
817f8e8b
69677576
67666365
9a997f80
b0b1a7a8
a3a2a9a8
9699999c
8b8b9290
71747a7a
6d6b7070
98989495
7a778988
66676567
7676696d
71706f6e
80817474
88888689
82838888
7a797f7d
76767474
76777475
78788381
76747678
afab8c8e
c4c6c2bf
9d99b1b1
8d898a8d
80838689
70737877
6e6b6f6d
98969595
79798789
66676768
76766969
73726d6e
81827774
89888789
84808884
7b7a7c7d
74737574
76787472
7b788382
78777677
acae8d8c
c5c4c2c2
9d9db2b1
8b8d8e8c
83838887
71727778
6b6d6f71
3d414848
60645050
6d6c6d6f
6b6b5e5e
73716c69
92908080
8c889594
79767e80
6f6e7677
57576564
68685a5a
80847d7a
87858a8a
b8b69a9d
cfcbcdcd
9696b6b3
84858685
82808283
7374787b
6b6e7373
3d41484a
61614e4c
6b696f70
6b695e5f
70706d6d
92907e7e
898c9392
78787f80
6f717774
5a586365
65655b5a
84807a7c
88858a88
b4b79d9d
cecccbcc
9a9ab2b4
85868783
807f8083
73737c78
6b6b7173
504f595c
6e6e575a
72727d7c
67655150
7d7c7171
97978a8c
86859695
6f6e7373
66676c6a
47485854
55554445
82806d71
96969391
b5b6a4a4
c9cac8ca
9292b3b1
7a767c7a
7b7d7a79
72737976
6a6c6d6d
4c4f5c5c
6f6d5956
726f7e7e
65645153
7f7e7471
97988c89
86879697
6e6b7475
64636b6a
46485857
56524648
82816e6d
94949293
b6b4a7a7
c8ccc9cb
9192b3b1
79797a7d
7c7a7978
7073767a
6e6d6e6c
68686f70
8786716f
797b9193
686a4f50
85857e7e
8f8f8c8d
7c7a8987
65676f6d
66666665
52515d5c
575a4c4e
82846d6d
9c9c969a
b0aea9a9
b3b4b8b7
83849e9d
70727370
7c7f7777
73767c7d
65656a6b
68686d6e
8688716f
787b9391
6a684f50
89888180
8d8c8d8c
787a8789
65646f6f
65666865
4e4f5c5b
575a4f4e
85826f6f
9d9f9999
adafa5a9
b4b6bab7
83819d9d
71747371
7c7c7778
72737b7c
6764696b
4d505755
64645759
6b686869
60615350
7d7b6f71
8d918587
87899292
6f707b7c
696a6a6b
54576163
6b6b6768
88867b77
9b9d9597
9b9e9e9a
93969ea1
70707f7f
6b6c6a6b
74726f6f
6b6d7274
5d5b6464
4f4d5655
62645856
6b6b6965
5e5f5052
7e7d7373
8d8d8686
8b889092
6e707b7a
67666b68
53556462
6f6f6867
88887978
9c999796
9b9b9e9e
9293a1a1
71707e7f
6b6c686c
73737272
6d6a7073
5d5c6362
40404b49
5d5c4a4a
6969676a
63655b5f
8a8a7d7c
8d8e9090
7d7b8687
66657372
6a666667
61636a69
8d8b8c90
9698918f
93939a9a
81828b8b
71727b7e
61646765
6f6f696b
67676968
65676666
66636667
41444a47
5b5e4a4c
6d6a6767
64635c5e
8a8d7b7c
908e8f91
7c7f8687
68667172
67666565
64626667
8d8c908f
98988f90
91939b9b
807f8789
726f7e7e
62656363
6d6e6b69
67676a6b
69666565
64646567
4c4e5456
69695152
72727776
706c6765
9d9b888b
91939f9f
7a7b8889
68656c6f
67696363
706c6e6d
9a979d9b
9fa19c9e
87879b9f
68687778
5454635f
61625858
71726f72
60606a6a
676a6160
70716e6c
4a4a5653
66685255
74727575
706e6767
9e9d898c
90929e9d
7a788988
64666f6c
6b6a6766
706c6d6b
9a979e9e
9f9f9f9c
89889e9b
66687a76
54535f62
5f605457
74716f71
5c606668
68675d5e
7272706d
76787574
6d6d7673
5d5e6464
75746867
a1a48f92
9493a2a0
827e8c8a
6c6c7172
68676666
6d6b696b
8a8b938f
9c9c9694
8787a1a1
5d5b7473
4b4a5454
63635052
79777674
64636b6d
706f6363
7c797777
79787372
6f717275
615d6765
7574686a
a3a08f93
9395a4a2
7f7f8c8b
686a7174
66686564
6e6f6d6d
8a899391
9c9e9692
8a89a09d
5f5b7374
4a4a5553
6261504f
78777675
65636b6e
6e6f6665
797c7577
51515557
615f5457
63656361
79786a69
9fa19191
a1a1a3a5
7b7a8d8d
65656f6d
6a6a6361
83847677
7877797a
92948587
86899998
65647274
4c495352
5d5b4c4b
797b7070
7b7b7d7b
7a7e7a7a
74757579
51555658
5f5f5554
62656363
78796a6a
9fa18f91
a09ea3a3
7d7c8f8f
65636d6c
6a6a6265
82857877
78777877
93958588
86899997
61657572
4d4d5352
5d5f4c4e
797b7371
7a797d7d
7c7e7c7c
75757578
41404547
56564546
6b6a6162
60636a69
6c6f6e6e
6a6b7475
64615b5c
90907775
86859495
61657270
6d696563
86867a7a
817e8989
6d6c7273
54555f5e
56584c50
76736566
92968986
85889594
67657170
403f4745
59594444
6c6a6261
60636a6a
6e706e6d
67697675
61645d5c
918e7474
84859695
65646f71
6d6b6263
89897b7c
7e7e8788
706c7371
54575b5d
56584e50
75746568
96958885
85879395
64676d71
4a475252
625f4a4b
797a7170
55566b6c
5455514f
5e5e6362
60605958
8281716e
6c69807f
52505757
71715d61
86858285
74747d7c
72726969
61636466
5a5c5756
74706362
a3a08c8d
8c89a2a4
605f6b6b
46474f4f
62614848
7a77716f
54566c6d
56564f53
605f6060
5f615657
85856f6f
6c69817d
4f515654
74756161
86888385
70737a7c
7070686b
62616367
5a5e5757
70746460
a3a38c8c
8b8ba2a6
61606c6e
a5c30114
bf261002
00003eb8
3eb80000
7300399a
08ffce14
00000000
313e4000
fe800290
0fa02800
946ad060
cc7e3874
2292d288
78a6c09c
2eba08b0
90ce00c4
9ce280d8
4cf624ec
eea94564
00000000
00000000
a29f9192
91909b9e
7a7c7e80
7a7b7877
93958585
88879a97
57556a6c
57575150
5c5d6460
68685e5d
a1a28c8b
88849895
8a8e7c7c
97989998
80818c90
67687476
565a5656
82846d6d
989a999a
aba8a2a3
a29f9393
908e9a9a
7c787f7e
7b79777a
94938484
8a899998
57566d69
5a59504e
5c5f6460
69685b5a
9ea18c89
88859696
8e8a7d7d
9798999a
82808e8f
69667774
59575758
84846d6d
9b9c9797
abaca1a3
9c9b8e8c
85849699
62626a6a
6b6a6361
9c9a8284
8c8f9ea0
51506d6b
4f4f4a48
57565252
74745d5d
acac9999
88859c9e
8d8c7c7e
9c9d9a98
8c889595
7a7b7f80
6c6c6c6b
8e8c7c7f
928f9896
a1a49596
9b998f8c
85869799
5e616e6d
696b6061
98988284
8d8c9fa1
53546b6e
4e4b4946
55575355
71715f5d
abad9b99
86879ea0
8a8a8080
999c9c9a
8b8b9591
7a788083
6f6b6869
8d8d7c7f
918f9697
a0a49796
93938988
6d6f8b8b
47475450
6a6a5653
98998482
93909ea1
5e627a7a
4645514e
4b4a4747
7578595c
aaa99796
8b8c9c9c
84857d7e
93928e8f
938f9391
85858b89
85857c79
96978e8e
87879394
a1a09190
94948589
6e6e8889
47495254
6d6d5453
9b9b8286
92929f9f
625f7879
48454f4e
4b4d4644
7677585b
a9ab9798
8a8b9f9c
87857d7f
90918f8f
908f9193
89868989
82827a7c
9a998f90
878a9494
a09e9192
8d898485
5a5c7d7b
4a484546
84816261
9d9a9193
91919b97
75768385
4f4b6062
46433e40
78775859
a4a79493
8c909b9e
807f8184
7a7c7c7f
84837b7e
8a878382
8f8e8181
a09e999a
8a889b99
9c9b908e
8d8b8581
5c5d7c7f
4a484549
84816164
999d9493
92919898
72748584
4f4d5f5f
44433e3d
7a785757
a4a79293
8d8c9c9c
7c7e8083
79787c7b
86867b7e
87898486
8c8c7e7f
9d9d979a
8c88989a
9c9a8e8f
89897e82
605e8080
57595251
97977a7a
9a9a989a
96979696
8d8e9696
63617d7f
4a484b4a
61646c6e
61615c5b
75746869
97987f7e
83829b9a
4c4e5656
7f805758
95958280
a5a9a3a3
9493a1a2
9d9d9a98
888a817e
5d607d7f
5a5b5150
97957977
9b9b9a9b
95999696
8f909495
64627e7e
49494a48
63636c6b
63605c5b
75786769
989a7d81
8484979b
4d4c5859
81835657
9491837f
a9a5a1a4
9294a1a2
9f9f9899
82837d7f
62627b7a
63675658
a2a38689
9b9ea1a5
94979193
9f9f9c9b
74749292
54545956
71727575
5e616965
63635354
7d7f6c6d
71738080
4f4e5553
77775b58
908e8181
a1a0a19d
9b9a9fa0
9d9d999c
86847d7d
64617c7b
63645856
a6a4888a
9e9ca5a3
95969192
9e9f9b9c
74769292
53525757
70727473
5f626668
64635656
7f7d6d6d
7073807f
4e4b5757
78745b59
8e908281
a19d9f9e
9a9aa2a1
9d9e9a9d
7e7e8584
5c5b7372
625f5956
92947b7f
9fa19f9c
9a979a98
a2a09b98
797a9599
61646464
86868484
65667d7d
5d5b5255
5c5f6464
69685e62
605d6564
7c7a6868
9a989091
52556563
4b4d4e4d
5b585656
807c8383
5f5d716f
5f615659
94947e7f
9ea09b9c
9696989c
a29f9b9b
7a7d9696
64646063
88868585
65647f7c
5b5c5653
5d606562
69676061
5e616763
797a6767
9a989290
56556266
4b4c4e4d
5b5a5256
6f708687
4848595b
4c4e4a48
75746362
91928c8c
8c8f8f91
95959090
72718c8a
67686062
8f8d888a
686a8488
65635b5d
4b4a6461
61624446
74777a7b
82836f73
95949694
4d4d6565
4e4d4947
52555155
6f728686
49485a5a
4f504949
77786462
90938988
8d8f8f91
9594908f
74748988
6565615f
8d908c8b
6a698584
66645b5a
4c4b6160
61604546
7775797c
81817372
94979393
504f6769
4e4f4a49
52565354
7477908e
4a4d5e5a
484a4c4c
5e5e4f4f
82827371
837f8283
7c7c7e82
66647576
6b6e5e5f
76728183
585a6265
6565605e
4646605f
65653e3d
87868789
7c7e7372
83838884
55556c6c
53514e50
5f5e5a58
74758e8e
4d4c5e5a
4a474a4a
5c5b4e50
82827072
807f8685
7d7d8081
67637373
6a6b605d
75758180
59586162
65655e5f
47465d60
62664040
84838a8b
7b7a7173
83848888
5757686b
51504d4f
5e5d575a
827f9899
4c4c6463
44424749
5e604c4c
7c7b6e70
77797d79
6c6d7675
5b586364
6b6b5759
5f5b5e5f
6a696465
5b586767
45474a47
7677595a
84878787
6d6e6f71
73736e6d
615e6768
53545858
6c6c6162
817e9b98
4f4b6561
46464646
5e604c4e
7a796f6e
7776797b
6c6b7575
585c6260
67675b57
5e5e605f
6a6b6366
5959696a
45494b49
7778575a
85858787
6f6e6f6f
70726f70
60626767
54575856
6b6c5f60
89879d9a
52526f6b
49484a47
6f6f5b57
7e807778
777b7c7b
6a697676
5a58605d
68685a59
7a7d6d6d
79767b7b
625e6766
71716163
8c88827e
7b7c8887
63646765
676b6363
504e5655
504e4c4b
5e5b5b58
878a9e9c
4e526d6f
47484a48
6c6d5959
7e7e7878
787a7b7b
686a7474
5b5b5e5d
6467595c
7b796a6c
77787a79
5e616568
6e6e6062
8b898082
79788986
63626967
67686260
4f505557
4d504b4c
5d5d5a5a
8b8c9498
4e506e6e
4e4b4645
8082666a
898b8889
7c7d8382
6f707a78
65676c6b
5e5f615e
68685d5a
6e6e6768
46455655
56554344
898a7572
7979888b
61656462
70736664
43474b4f
4c4e4746
51505556
8a899698
4e4d6c6f
4a4e4246
8382696a
888c8789
7c7e8282
716f7877
68656d69
5e5d5f62
676a5c5c
6a6d6868
46485457
57534645
89877674
797a8888
65616564
6f726466
46454e4b
4e4f4646
524f5757
8c8c8d8e
56557174
58584c4c
8b887274
8e8f8b8e
86838986
817e7f80
7c7e8281
60606f6f
5a5a5151
6f6e6663
43455758
48483837
81806969
72748282
65675f63
76756b6c
6665726f
61606060
827e706e
8a8b8d8f
56577073
59574d4f
878b7474
8d8e8b8d
86868986
7f818183
7b7c7f82
5f5f6d6e
5c5e5353
6f6d6465
43435659
4844393a
7f806a6a
73718483
63656161
74756b6c
6565706f
5e615f61
817f706f
918f8e8c
6c6c8281
696b6261
82837979
8c8c8684
888b898d
8a898683
908e8f8f
6569837f
5d5e5656
7b7a6b6e
55546867
53514749
807d6a6d
72748083
63656265
6d6d6462
5a5b6467
59575653
70726669
8f8e8b8e
6a6c8281
686b6161
83827876
8e8f8688
88888c8d
89888684
90909192
69667f82
60605756
7c7a6c6c
55576766
514f4745
7d816d6a
72728283
64646465
6b696264
58586663
57595755
706f6769
9895908e
807f8e90
72717172
807e7a7a
8d8b8081
8d8c8e8d
89878989
96969494
7271898a
6c6e6766
8e8f7e7e
73747f81
70726b6b
8c887f7f
7d7b8887
65616c6c
595a595d
4c495154
50534b4d
5d5c5f61
96989090
7e7e908c
71717070
7f807877
8e8c8284
8f8f8a8b
87868988
93979291
74748d8c
70706666
8c8e7d81
74767e80
716f696c
8c8a8180
7e7b8986
63636a6a
585b595d
4a4b5350
54534b4a
5a5e605f
95978a8c
8a8b9894
73737977
8683797a
92938a8b
92939393
8b8e8e8e
90909090
7877878a
82807473
9c9d9593
91909494
93948d8c
9c9c9c9b
86869596
64687876
4b4c5856
44424646
4e504848
4c505955
93958a8b
87889494
72717579
85857979
94938b8b
95949190
8a8a8e8d
90919290
7776898a
83817476
9d9f9596
91909496
95948b8e
9c9a9a9c
86889494
65667777
4f4f5659
41434443
4d4f4746
4d4e5957
bebfb8b7
b8b8bbb9
a7a9b5b5
7e7e9497
7a7a7575
80807f7f
91938a8b
7f839292
5c59686b
75735d5b
9ca08f8f
76759592
64676766
7a7b7175
6c6f7575
64616464
5e5f615e
6b6a6c68
67686e6f
63666a69
bcbcb8b8
babababb
a7a9b1b4
7d7e9494
76767776
82817e7f
90938b8c
7f808f8f
5c5c6c69
72715a5c
9c9e9093
76769595
64646763
787b7574
6f6e7773
60606464
5f5f6262
6c6a6c68
68676f6f
62626b6b
b5b6b1b0
b2b2b4b0
a8a7afb0
827f9a98
7c7b807e
74757c7b
82867c79
7d7d8785
5d5c6768
7a7a6561
928f9393
5c5f7e7f
5d5b5659
716e6d6d
61616968
696a6163
65646968
67696c69
61616d6c
56546260
b7b8b2b2
b0afb1b4
a7a6adac
81829a99
7c7a8281
75737a7c
84857b7d
7b7e8685
5c5e666a
777a6364
928e8f8f
5b5f7d7c
5d5a5956
71716b6d
62616767
68695f61
63656a68
67686a6a
6463706c
54585e60
afb2b1af
a0a2a7a7
9d99a0a1
85859396
79798281
6a6a6f73
7b797271
70737f7b
60636264
8c8b7070
8a8b9b9d
4f4d706e
4f4f4c4c
625e5d5d
5e5c5e5c
75756765
79777f7f
696a7672
605e6c6f
55555a58
b3b1b1af
a39fa7a5
999d9f9e
86839496
78788481
6c6c716f
78786e72
71707f7e
5f636565
8b8c7172
8a8a9d9c
4e4f6d6e
4e50494b
5e5e605d
60605a5c
76756564
77767c7e
696a7373
615d6b6d
52555c5b
a5a4a8aa
898c9294
8d8e898b
87868e8d
78778285
5d5c6364
6a685c5e
6d70706f
76746a6c
9ca08989
86839f9f
45476564
484c4545
66675d5d
70726c6b
9390807f
91919a98
797d8688
66637573
5a585d5d
a4a6a9a8
898d9296
8c8c898c
84848d8f
76748483
5a5a6365
6b68605c
6e6e7072
75756e6c
9ea08a89
8584a19e
46496362
4a494644
64655959
74726869
92907f7d
9491989c
7a798686
64637476
5c5c5d60
a1a0a6a7
81848e90
817f7e7e
81848380
71727b7a
5a5a5e60
6b6f5e5f
7a767978
7a7e7774
a0a08f8f
8a8ba4a2
5e5a7474
55565754
74736161
8d8b8281
9ea09699
9b9ba4a1
87869294
6c6f7d80
6567676b
9fa2a6a7
85828f92
7f7f7b7b
84847f80
72727b7a
5a595c5e
6f6d5e5f
7778787b
7e7d7774
a0a19091
8d8ea1a4
5d5e7677
57535755
74746462
8e8e827f
a0a09599
9a99a0a1
84869093
6e6e7c7c
66656967
9e9ea19f
7b7f8d8e
71756f6f
7c7a7676
6b6c7372
64636363
726f6769
827f7d7d
86868483
94958e90
82819190
70707b7e
65636468
8f907776
b2afa4a7
a7a7b3b1
9a969c9f
8f8e9698
77798884
6c6b7575
9c9aa2a1
7f7d8d8d
75757373
7b7c7578
6a6a7372
64636060
706f6669
7f817e7b
87868484
93979291
7f7f918f
6c6c7b7b
67656766
908f7574
b2b3a8a4
a7a8b2af
9996a09f
8e8e9995
77788786
6d6f7275
504c5456
6563585a
5e5b6869
73726b69
70716e6b
82847976
8989898b
82848689
79767c7b
716d7273
73717272
7f7b8484
76787d79
9fa38887
c4c4b9b9
a4a6c0bc
85899293
86838a8b
72717e7e
6a6d7371
4c505456
63665957
5c5b6967
71736a69
6f716b6c
85827576
888b8889
83848585
7a797d7c
6f6d7573
70737271
7f7b8182
77787b7b
a2a08487
c7c8b9b8
a7a5bfc0
89869390
82858e8c
7475827e
696a7174
4244494c
6361514f
64636b6c
6d6a5f5d
72736969
9090807f
8b8d9397
79788283
70717575
57586767
5c595854
80807a7a
8888898a
adae9395
cccdc3c5
a7a9c4c5
7e7f8c8d
827e8783
76778180
6b6a7778
43414a4b
60614e51
64646968
6c695d60
73736c6b
8e907d7f
8d8b9497
79777f82
6f727675
5a586569
59595558
817e7676
89868787
adae9593
cccec3c4
a6a7c5c4
7e808d8f
7e828385
74778081
6e6d7777
4d4d5955
6e6a595a
6b6a7674
64644f50
7b7d7172
96978a8b
89899898
6d6e7878
65676a69
47485c59
46474544
7b776669
92968c8b
aead9ea0
cbc9bec0
a1a1bfc1
77768686
76797978
75737e80
6b6a7275
514f5959
6a6d5b57
6c6e7372
63635252
7c7f706f
93958a8c
8a879894
6e6b7975
65666c6a
4a47595c
49484545
797b6767
93948b8e
b0b09ea1
c8c8bebf
a2a4c1c0
76738587
7a777979
71737e7e
6c6c7372
77767375
6e6e7172
6f727776
60645d5b
72766e6d
8e8a807d
8f8f9595
777a8584
67687171
5255615e
53534b4e
7d7c6767
9e9d9290
a8aca3a3
b7b7b3b2
918eaaa7
6e6f7778
7b7b7573
76787f80
67687273
76787472
6e6d7372
72727776
62645b5c
75736c6d
8e8c817f
90929594
76778785
65647473
5452615f
51534e4c
7d7f6b67
9c9b9192
a9aaa2a2
b7b7b5b4
9190a6a9
6f6e7876
79797672
76778181
66687171
54515557
615f5855
797a8688
625f5858
807c7373
8f908587
898c908f
6f6f7d7b
6b6b6a6b
6d6b716f
6a6a6b68
82827777
97999292
9a9a9b9b
989c9d9f
76768a8c
6b6a686a
71706c6c
6d6e7877
5d5e686c
51525656
5f615857
7b7a8787
5f61585c
7f7c7272
8d8e8789
888b8f90
70717d7d
6d6e6b68
6d6f726f
6d696c6b
81847775
99999294
9a9a9b9b
9999a09c
78798988
6a6b686b
71706f6f
716f7875
5c5d6b69
423f4748
5d594a4a
75737a7d
5f5d5759
7f7e726f
8a8d8886
89898f8e
75737c7c
807f6a6c
92918c8b
8a8a8f90
93939190
95949a97
84838d8a
75777d7d
6563696a
6c6b6764
6868706f
67646769
62646669
3e3e4845
595a4948
74737a7d
605d5a59
7e7e6f71
8c8d8884
87878d8f
71737e7d
807e6b6c
92918f8f
8b8d8e8e
9493908d
9592979b
85858d8a
78757e80
6361696b
6b6d6464
6767706e
66666669
64626a6a
92928f8c
7a798c8d
6b6b6669
5f5f5a5c
80807170
8e8a8889
89888f8c
7575817e
9598696b
a7aaa5a6
97949ea2
a09f9a9a
9093a2a2
6d6f7e80
5b596365
59595557
75776668
61647072
5f615b5d
706e6b6e
93938c8b
7879898c
6c6c6868
61615a5c
7c7d716d
8a8a8689
8a8c8e8d
76738282
9999686b
a8a6a7a9
9498a19e
a09e9c9c
8f909e9e
6d6f807e
5a5a6662
5c5d5755
77766869
63637270
625f5b5c
6f6e6c6d
76767474
71707775
6e6f6d6e
65686262
8d8b7979
93959397
83858e8e
6f6c767a
a6a86765
a5a2acb0
86879696
989c9493
9191a2a1
65667b79
514f5759
56564b4d
797c696d
65677475
66676361
78777375
77777876
71717673
6e706c6c
69686664
8d8b7c7b
91929393
83848c8f
6c6c7876
a5a96664
a4a3adb0
86869599
9c9a9394
9191a0a2
66687b7a
504f5659
58574b4e
79796c6c
65687473
6969605f
74787171
56535656
63605958
64636264
6e6e696b
85868383
7b7d8c8e
6665696a
86886d70
a0a39d9c
8c899b9d
71718181
8e928084
918e9c9b
6a677b7b
4d505a58
55524a4b
77786764
7878797a
7d7a7b78
75757b79
57535957
60605757
65656264
6e6e6a68
89888384
7c7b8e8a
6262696c
8686716e
a0a39c9c
8a899e9c
7172817f
8f8e8182
918e9a9a
67687e7b
4f505b5b
52534b4a
76766768
787a7a7a
7b7d7878
76787a7d
3d3f4244
59574547
676a5f62
62656a6b
6f6f6e6f
6b6c7675
5f615e62
8c8b706f
8b8c9898
63647b7a
65656563
85847574
85858c8d
6f6f7977
59576262
51524e52
6c705d5e
8b8e7b7a
91919797
6a6d7d7a
3f3d4244
56574547
6a676363
61646a68
72726f6d
6d6c7978
6360625e
89896f72
8c8c9998
65657a79
63666262
84857474
86878d89
71717776
5a576462
4e4e4f4e
6f705d5f
8c8f7c7d
93919393
6c6d7e7d
