a5c30100
82ba10c2
00003d28
3eb80000
b800cf73
49ffe148
00000000
81444000
fee00320
14d21f00
87802f80
75808780
1180e980
0b808580
2b80f580
cd802380
cd800f80
3f80e180
eea52515
fff901f4
0063f448
a3a7a09e
9493a0a3
95978f8c
989a9f9e
878a8e8e
6c6b7c80
83846969
a8a6a4a3
7a7b8f90
72747372
75757272
8483807f
59597473
4c4d494b
7e7f6967
7e7f8d8c
74787877
6e707a7d
5a566362
5f5d5d5a
a3a7a19e
9494a1a2
97958e8f
98969c9b
88889190
6d6a807f
83866a6c
a8a6a3a2
7878928e
72717473
77777272
8185807e
595b7470
4f4f4a4c
807f6968
7d7d8d8d
77777675
70717c7e
56576662
5b5b5a5b
9d9d9d9b
81829392
807f7475
8a888c8b
7a7d8082
76757a76
96937a7c
aaaaabad
797b9295
6968706f
6a6c6165
82817a78
6a677b78
62626464
77797172
76787d7e
706f706e
5f5f6f6d
43444f50
57584e4b
9e9e9a9c
80819190
7e817876
888b8a8c
797a837f
7575797a
94967d7b
aca9adab
7b799692
69676f6c
69696464
81827a78
69697879
66646662
7879706e
79757f7e
7272706f
5f5d6f6e
4543504e
56564d4b
95939998
797a8686
7e7d7274
84828684
6b6c7773
7c7c6a6c
aba8908f
b7b6b7b9
8486a0a1
65637271
5f635d5b
807f716e
82828181
8b888888
7e808788
72737777
6c6d6f6c
58566868
39374746
4b493f3c
96969996
7a768484
7d7c7470
82868585
6b6c7674
7e7a6b6e
aaa89391
b5b3b7bb
8886a29f
62637275
60635e5e
7e7d6f70
80818280
8b898488
81818985
72757779
6f6e6b6d
5a586869
383a4747
4a493c3d
8f929898
82838583
8c8b8384
8a8a8f91
67677676
8284676b
afac9c9c
afb0b1b5
8b8aa4a0
6a6a7b77
68666568
84817374
99979191
a5a79ea2
9491a19f
7d7a7d7c
77777776
605d6c6c
3b3c4b4b
3d3e3936
90919997
81818385
8d8d8282
8b8a8f90
63667675
80806867
adac9e9d
aeadb3b2
8c8ba0a0
6e6a777a
676a6866
82837172
97988f91
a7a5a29e
91909d9e
7a797f80
74747675
60606f6d
3e3b4f4e
3f3b3837
91919b99
8f928f8e
97939291
8b8d9496
66677878
84836a6c
999a9694
9a999798
83839093
726e7476
78777573
91928482
a0a1a09e
a8a8a1a2
9ca0a2a0
898d8c8d
81807f81
6c6e7576
54576264
4342494a
9492979a
92918b8c
97959293
8b8e9698
67677b77
85826b6a
98989795
96999899
82839191
6f707473
79767474
918f8481
9f9e9da0
a7a5a1a0
9f9ea4a0
8c8b8a8d
8182827e
6d6e7274
57576064
44434946
8b8c8f8d
90939091
8b8a8f90
7f828686
6d6d7678
7b7a6f6e
78777f7c
86837b7b
79778584
68676b6a
7a797573
91948889
94959da0
888a888a
91948b8c
93948b89
90918988
81837e7e
74757676
58576563
8c8e8c8f
90918e91
8b889090
7f7e8a89
6d6a7476
7a7c7070
76797d7c
86867877
79778886
6867696b
78797173
95948587
96969c9f
8b888989
94948e8e
90948a8b
9192878a
85858081
7373777a
58596463
86878182
91908c8f
7e7a8c89
6d6d6f73
696c6e6d
6e716d6f
676a6b6d
87847272
787a878b
5f606565
6c6e6865
87877a7b
7f7b8c8d
61626669
71726262
83847575
90918485
88878083
84857e7d
76777d7f
83878283
92938f8c
7b7e8c8b
6d6d7170
6b696e6b
70726e6d
6968696d
8383736f
78798a88
61616665
6c6d6966
89867b7c
7e7d8e8d
605e6965
73706364
84857672
92938382
88898482
87887e80
76767c7e
83848987
8b8a8a89
79758989
5f5d6363
67696164
6d6b6d6c
716d6b6a
8d8b7b7d
7d7a8889
5b596967
605c5b5c
6a6b6a68
62606c6e
3e3c4c4c
4544393b
6a6a4f4e
8d8e7a7b
78797b7c
83817071
92939190
8381898a
8b8b8786
78788688
5d606567
66676163
696b6a69
7171686a
8c897d7b
7b7d8b8c
595b6867
5c5c5a5c
6b6c6866
62606f6f
3b3f4c4c
45433a3a
6c695051
8c8c7d7d
7a7b7f7e
82837371
8f928d90
878a9494
8d8d898a
7c7d8b8c
5b5b6367
63625b5b
6b6c6a69
817e7577
8e8c8788
78768787
605c6765
58575b57
524e5653
47484e4d
2f2d3e3e
2b2b2326
5d5f3d3d
8a897b77
66677377
787b5f62
9e9e9897
89899698
8d8d8886
7a7a8c8e
585b6367
625f5858
6c6c6967
7d7d7677
8f8e8988
77758786
605e6569
57585a58
50515355
464a5151
2f2e3b3d
2a282426
5f5b3b3d
8a8a797a
65677476
79786061
9f9d9495
8081999c
8283817d
7d7b8c8b
5858676a
57585153
7a796666
91938a8b
8a899491
75717b7c
686c6c70
58586260
3e3b4a49
35383638
31323b3c
272b2b2b
5c5d393b
82867c7a
57587172
777a5f5b
9fa29a9c
81849999
8383817f
7c7e8b8a
59566769
57585555
7a7a6967
94928c89
8b8a9195
75727a7e
6b6c6d6f
56555f60
3e3d4948
34383937
312f3839
2a292b2b
5f5c393c
84837b79
595a6e71
787a5d5f
a1a29999
736f8a89
77767473
78758286
5a5b6a6b
5d615958
868a7173
a1a49a9c
9897a4a4
868a8b8c
83838887
5e5f7373
383b4a4c
33323131
46454042
43424647
6a674d4d
84868182
63627478
7f7f6c6e
92929497
73718b8b
75777174
76768486
5b5a6d6b
5e5f595b
868a706f
a4a49898
9999a3a0
87898d8b
85848785
62617576
39374c4b
34343232
44474341
44414649
6869504d
84848584
65637675
7e7f6a6b
92939496
5e5b7173
67695e61
6f6e7879
69676e6b
70716c6b
91947d7f
b0b2a6a6
afafb5b1
a5a6a8a5
aba9adab
7b7a9593
4e4f6260
403f4244
5e5f4e50
62646b6a
71716465
7e7f817f
72737a7b
92948587
8f909c99
5a5b7074
68656161
6c6e767a
67696b6b
70736c6a
92927f7f
b0afa6a6
acaeb2b1
a9a9a8a5
a7a8abac
7a7c9397
4d4f6163
41414344
5e5e5250
60606967
71746565
807f8182
71737a78
90948586
8d8d9898
9a9b7977
aaabb2b4
77788f90
615d6b6d
696a6564
8f8f7d7d
8d8e9898
54576e6a
72715859
7f818487
77777577
8e8f8082
8f8c8d8d
81828985
85828482
94979190
a0a3a1a1
94949fa1
8b889395
68647a7a
9b987675
aba8b2b4
78769392
5f5f6c69
68696366
8f8f7d7c
8c8d9c9b
57556d6c
70705b59
7f7f8687
73777675
8d8d7e81
8b8b908c
83828686
84848380
95958d8f
a3a19d9f
95959ea2
88899594
65677c7c
95977477
a19fa7aa
7e7c8f90
53577270
5654524f
7a7d6867
75767e80
51515b5c
73725c5a
86888481
83858886
8e8d8584
88898c8c
7e7e807e
8184807d
94958c8d
a4a3a19f
95949ea2
8a8d928f
6f6c8688
95987478
9fa1aaaa
7c808f93
53556f70
55545152
7b7e6a6a
7676807d
51515d5b
7170595a
86898382
85838887
8a8a8585
88898c8b
7d7e827f
85817d7e
91958a8b
a2a2a09e
9192a0a2
8a8b9090
6e6d8889
85866a68
87869291
82858989
55597678
4b4c4644
79766161
73707a78
5d5a6260
6d6d5e5e
89897a7a
99989793
97989999
878b9092
76797f7e
76777876
82837b7d
9a97928f
8f8f9995
8f919391
7d7c9192
82856a6c
84889092
85828986
56557679
4a4a4546
78796162
7471797b
5e5d6264
6e6c5f61
87867a7c
989c9497
9696999b
878a8f8f
78757c7b
77787676
83847a7d
999a9392
8e8d9998
91919394
797d9393
6e6f5b5b
72747979
87867c7d
68648284
59574f50
86857070
83818589
6e6e7477
6d6f6c6b
89867777
a6a49a9a
989ba4a4
898d9494
78768180
6164686c
696d6062
88857e7e
8e8f8c8f
97979a99
8a8e9b9e
72705e5c
71727978
8a887e7e
64688384
57584d4c
84866d6c
80808788
6e6d7576
6f6e6c6e
89867a7a
a3a59d9a
989ca5a4
8d899193
78787f81
62626c6b
6b696362
85877e7e
8f90908c
97979b9a
8e8e9a9d
676a5756
74757877
8e8d8080
7a798c8e
686a6263
95947f81
8d8d9795
79778284
6f6f7473
83827874
94938f8d
85868c8d
8d8a8687
84848e8b
59566b6c
5d5c514e
7e7e7272
8a8c898b
a09e9a9c
9798a0a4
666a5556
75757878
8e8f7f7e
78798c8d
67685f60
9295827e
8c8c9595
79768584
70707677
827f7875
9492918e
85828e8d
8c8b8484
82848d8e
59586d6c
5e5e524f
7f807276
8e8c8b88
9d9c9a9d
9794a1a0
70715e62
84888384
98978a8c
8c8c9c9a
7a7b7476
98998c8d
86859593
70707978
67686e6b
70716b6b
73757774
63676866
85856f6f
8e929694
5d5e7977
63625453
89897e7b
8a898c8d
9c9f9b9b
9796a0a0
6f705e61
88858783
99978b8b
8a8d9c9b
7b7b7676
9a988a8c
84869595
6d6f7876
67686e6a
6d6e686c
71727878
64676766
89857372
91919495
5c5b7977
63655551
87897c7a
8a8d8b8b
9e9c9899
9695a3a3
817e7174
9a9a9195
98979896
8e8a979a
83817a7a
98988f91
6d6f8684
54535b5e
54545454
5e5f5c5c
5c5a6264
5c5c5756
87886e6f
9f9c9e9c
70718c89
78776a68
98989090
8c888f92
9d9c9595
98979fa0
7e7e7374
969a9191
999b9997
8a8e999a
7f807d7d
9997918f
6e718383
52555a5c
54505052
62605c5a
5b5e6363
5b585354
87896e6d
9e9d9d9d
73718a8d
78786867
97989190
89889292
9e9b9594
99979ea0
91938d8d
9fa29f9d
91949a98
85838f8f
7c7d7977
86868181
5b5e6d71
3f434548
3d3e3a3d
56594e4d
55595c5d
65635657
91927b78
9a989c9d
82838f91
8e918280
a0a19e9f
8b8c9391
9e9d9496
9797a3a2
93918c8c
a3a2a09f
95959999
83828c8c
7e7e7679
86888384
5c5d716d
40434848
40403a3e
56564f4f
58575e60
65635854
928f7b7b
999c9999
81828e90
91908181
9f9fa0a2
8c889494
a09e9295
9799a3a2
9ea09d9e
aaa8a9a7
91909997
83808784
7a7a7977
71747675
5b585f62
4b4a4d4c
48484141
5e605656
59596160
78785c5f
9fa29090
8e929e9c
82858685
93948788
9c9fa2a3
8d8e9495
9c9c9497
97959b9b
9d9f9c9e
a7a9a9a6
8f8d9a9a
83818783
787a7b77
71747474
59586063
4a4a4f4d
47484443
5f615653
57586060
74745e5e
9fa39390
928e9e9c
85848685
93968585
a09ea2a3
8b8c9394
9a9c9395
9795999a
a3a19e9e
adaaada9
8b8a9695
8c8b8281
7c7d8784
5f5f696a
5f615659
6c6e6769
66686665
6c6c6b6a
59576161
82826261
adaca4a0
8e8c9ea0
84828280
8f8c8587
93939494
8e8c8f8f
88898c8e
8f928b8d
a1a29fa0
adacadac
8a889997
8b8b8183
7d7d8484
605e686a
5f5f5856
6b6f6667
64666568
6c6a6b6c
5a596264
7f836562
b0b0a2a4
8f8e9fa1
86848083
8f8b8888
91959492
8e8b8f91
8a898a8c
91918b8b
93948a8d
a8a6a1a1
7f7e8d90
91907d79
8f8e9597
5b5a7271
62655254
88887778
8a8d8a8d
7c7d8589
5f606b6d
88876e6c
aeada6a8
8e90a2a2
87858384
7d7d8380
89888181
95939393
807d8a89
9d9a8387
93968a8b
a7a89fa3
7c7d8c8c
8e90797c
8c8f9595
5a5b7072
63645553
898b7876
8a8e8e8d
7d7d8687
63636b6a
898b706d
afaea8a6
918fa4a0
86868587
7c807f7f
87877f7f
92959192
7f7d8688
9b9c8585
8e8e8384
a09f9ca0
67677e7e
8f8f6b6e
9c9fa09d
66687b7d
68695857
999a8080
9e9fa1a3
86869698
77767d79
918e8181
a2a19fa0
94949c9d
89878a8d
7a7b8182
807d7477
94938c8d
82828b8c
aaaa9190
92928581
9f9e9d9e
67687e7f
8e8d6e6d
9da09ea1
64647b7c
68695659
969a8281
9f9fa3a2
89869698
78757c7d
928f8380
a2a19c9c
93949d9a
89878b8c
7c788183
7d7e7774
93968b8d
85858888
aaac9091
a5c30114
e0d00c42
00003eb8
3eb80000
56003333
a5ffe148
00000000
9f1a4000
fe800280
10001000
e680fe80
bc804080
d0809a80
b8800080
dc80ae80
a680e480
ea805280
56800480
244a5540
00000000
00000000
a3a59d9d
95939fa1
95998e8f
9a989f9c
8a878e8d
6b6e7d7c
82826a6c
a6a5a5a2
7c79918e
70707171
7776726e
81857f7e
5c5c7373
4e504c49
7f806868
7f7f8a8b
76767478
71727d7d
59576464
5b5e5b5c
a7a3a09e
9393a3a1
99978f8c
989a9c9e
88868f8d
6b6d7f80
82846c6d
a4a7a3a4
7a7a908f
72727374
78757071
84858080
59597070
4d504c4d
7c7c6568
7f7e898a
76787676
70727a7a
5a566663
5b5d5c5d
a09e9a9a
80809293
7e807476
8c8a8c89
7a7d8180
77777878
96967c7a
aaaaadab
7a7c9296
69666c6d
6c696564
8384787b
6a687b78
63626364
78796f72
78797e7d
6f6f6f71
5f5d6e70
44424f4d
54554d4e
9e9e9e9d
83839491
7f807776
8a8b8a8b
7c7c7f7f
74737a76
94947e7c
adaaaaac
7b7c9692
6869706c
6b6d6365
85837a78
6969797b
63656265
777a6f71
7875807c
716e6e6f
5e5e716e
46464d4e
56574e4a
93969a97
78788684
7d7b7474
82848583
6c697377
7a7e6a6e
aca8938f
b3b7bbb8
8788a0a0
63647375
63605a5b
7e7d7272
7f828481
8a878586
7e828585
71727a7a
6f6e6c6e
5757676b
3a394547
47493b3b
96939899
77768586
7b7d7372
85848386
6b6c7675
7a7a6c6c
a9ac9390
b6b6b7b8
85859ea2
63657573
63625a5c
7e7e7271
7f838083
87878686
81828988
71757a78
6f6d6b6d
56576967
383b4547
47483c3f
90919798
81848787
8d8a8285
8a889292
64677676
82836768
aeb09b9c
adaeb4b5
8b8ca2a0
6b6b7978
67676866
81827272
95968f91
a5a7a2a1
94939f9f
7a7a7e7f
74747675
5f5d6c6d
3d3b4c4e
3e3c3937
93909998
85828686
8a8d8284
89899093
67657477
8282676a
b0ae9b9a
adafb4b5
8a8ba0a3
6a6d7b7a
69696466
85847272
9896928e
a8a79ea2
94909ea0
7c7b7e7c
78747673
605d6c6b
3e3c4d4e
3e3c3937
95929a99
92928f8c
94939495
8c8b9496
6a6a7b7b
82826a6b
9a999397
99979699
81809494
6f6e7576
78767574
93938482
a1a09f9f
a4a4a4a2
9da0a0a2
898a8a8b
82837f80
706c7675
54546360
44404946
92939a97
8f8e8c8d
97969595
8e8e9696
69697a77
85846d6c
97989393
99979796
83819292
6f6e7474
7a7a7276
90908385
a1a09f9d
a7a8a3a0
9da0a3a3
8c8c8b8d
82828082
6f707475
54566162
40444a4a
8f8d8c8d
9490918f
8a898f8f
817e8987
6b6e7676
7c7c6e70
77767c7f
84867b77
78788887
69696c6b
7a777275
91918788
97949f9f
898b8c8a
95918b8b
91918989
928e8b87
8585807e
72747676
56566265
8c8c8b8f
9292908e
8b8a8f8e
827e8889
6c6b7878
7e7a6e6f
787a7d7e
83857977
76778885
6668696b
797a7272
94948687
9797a0a0
888c898a
94928e8c
92938888
918f8787
81858081
72727779
59576462
83878182
91928f8f
7b7d888a
6f6b7173
6c6a6f6e
6f6f6d70
69676a6d
84867371
78778789
5e616868
6c6d6966
88877d7e
7d7f8c8c
605e6568
71706465
83867572
93938482
8a8a8381
88887d7d
75767e7e
84848381
90908f8f
7a7c8a8b
6d6e6f71
6c696c6c
6f6e706f
66696d6b
83867073
7b778787
5f5e6566
6d6d6669
85867e7c
7f7c8a8d
5f626665
74706364
86867373
91908482
898a8380
8885807f
75787d7d
83818986
8b8a8789
76788987
615f6465
68666465
6b6a6d6d
6f716b6b
8c8c7a7b
7d7c8b8c
5a5c6568
5c5c5c5a
6b6d676a
5e606e6c
3f3c4a4a
4344383c
6969514e
8b8d7a7c
7b7a7c7b
83857472
92908e90
85858686
8d8b8686
78778787
615d6565
67686165
6d6d6b6a
6d6e6a68
8c8c7c7d
797d8b8b
5a5b6566
5f605b5c
6c6b666a
61606e6d
3f3d494b
4644383a
6c694e4f
8b8d797c
7a7b7d7f
82857373
8f919191
89879697
8e8d8a86
7c7e8d8b
58586364
605f5959
6b6d6968
7f807577
8b8b8888
76778683
605d6565
55555a59
4e515557
494a4f51
2e2c3b3d
28282626
5e5f3d3a
8788787a
67677376
797a605f
9e9d9596
888a9897
8e8c8a86
7d7e8b8d
5c5c6764
5f635c5a
6f6e6766
7e7d7377
8c8f8a89
76778485
5f5e6867
56545957
4e4e5554
484a514e
2c2f3c3d
28282627
5b5d3a3a
868a777b
67677577
7b7b6061
9f9c9894
82849b9a
8380817e
7e7b8a88
58596b69
58585451
7a7b676a
95938c8a
8a8b9295
74757d7e
6b686c6e
55546160
3c3c4c48
36353a38
30313c3c
29282829
5b5d3b3b
82837979
5a5a6e71
79795c5c
a19e9b9c
83829b98
82807d81
7c7c8c8a
59576a6b
585a5252
7a796a6a
94918888
8a899394
72717a7c
6a6b6f6c
55556162
3a3a4b4b
37383a39
2f303b39
2b272b28
5c5f3d3c
82847a7a
57566e6f
79795e5b
a0a19899
726f8c8a
78767073
75758284
5a5b6d6c
615f5a57
88887273
a2a39a98
9797a3a0
8a888e8e
81838686
625f7475
3b394a4a
33313134
48444442
40404749
696a4f4e
83848485
63617674
7e7d6d6d
92909496
706f8a88
75777174
76788485
5c5c6e6c
605f5957
8a89716f
a5a5999b
9998a4a2
88878d8f
85828586
62617274
38394c4c
32343532
48484041
40404748
6a695051
85868183
63627574
7d7f6d6b
91929395
5d5b7172
65685f5d
6d70767a
66656d6c
73716e6e
9193807c
b1b0a7a7
acadb5b1
a9a6a8a6
a9a8aaae
7b7b9497
4e4f6264
403f4543
61605252
63646867
73716865
7f7c837f
75757978
92948586
8c909b9a
5c5c7374
6966605d
706c7879
67686d6c
70726d6c
91917d7f
b3b2a5a5
aeafb5b2
a8a7a6a7
a7abacaa
79789495
4e4e6461
3d3d4441
5d5d5252
64626769
74716765
807d7f80
75757878
94948585
8e8c9a98
989c7776
a9a9b1b5
77748f90
60606c6b
696c6564
92907b7b
8d8c9a9b
58556e6b
72705c59
83838383
75737678
8e8d807e
8d8b8e90
82828685
85868383
97988e8f
a0a2a19f
9796a09e
87879195
67657d7e
989a7876
aaa7b1b4
75769292
605f6c6a
686b6667
8f917e7a
8e8c9999
58566d6d
7173595b
807f8587
77737779
8c8f7f7e
8d8f8f8f
83848987
82858181
97979090
a29f9da1
9794a1a1
8b8b9391
68667a7e
98977575
9ea0a8a9
7e7c9093
53567271
55534f51
7d7b6b69
74757f7f
55515a5d
71705a59
86898184
83818688
8b8e8787
89888d8a
7c7d8081
83818080
93928a89
a3a49e9f
9595a09e
8a8e9192
6c6d8986
99987578
9d9da9aa
7e7d9291
55556e72
54534f51
7a7d6968
76757d80
52545a5b
70735a5a
85888183
85848785
8e8e8886
86898a8a
7b7b7e7e
83837d81
95958b8a
a5a49fa1
9294a0a0
8c8d9392
706c8988
82856a69
86849190
84828685
58587a7a
4b4e4647
77796461
71717b7a
5c5d6464
6c6e5e62
86877b7d
9b9b9696
99979d9b
8a88908f
76797c7f
77767575
86837b7c
97989392
8c8e9598
91909193
797d9290
83866b6a
85868f92
85828987
56577a7a
4c4a4346
7a766565
70717777
5e5d6162
6e6e5f62
86867e7b
9b9c9594
96959a9d
88888f92
77757f7e
7a767979
82837d7b
9a969290
908f9595
908f9195
7d7d9391
716f5b5b
74757878
8a88807c
64678081
57564c4d
83856c70
817f8686
6c707575
6f6e6d6d
8a8a787b
a4a59d9d
999ba5a2
8d8a9090
7575807e
6460696b
6d6a6262
86847d7d
8c8e908c
9a989c98
8e8d9c9d
6f715a5d
7575797b
888a7d7d
66648283
5659504c
82856f6f
81818685
6f6e7477
6e706c6d
8a867a79
a7a59a99
9898a1a5
8a8d9293
76787e80
61606a6a
6b6c625f
88857f7c
8f8d8f8c
9a989b9a
8c8e9a9c
68695554
73717976
8d8b7e7d
787c8e8c
6a696062
91957e81
89899697
79788581
72717774
83807677
94948d8e
85868d8d
8a8c8484
81818c8e
59586d69
5c5b4e51
7e817276
8e8e8888
9c9e9b9d
9894a4a0
68665656
74757978
8f8c7f7c
7a7c8e8c
686a5f5f
91958281
8d8a9796
77778283
72707676
7f7f7577
93938f90
85868c8a
8b8e8484
84828c8c
59596b6c
5b5f4f51
7d817672
8d8b8c89
9e9d9d9b
9794a4a0
73705e60
85878386
9a9a8a8d
8c8c9b9c
7b777573
9b9b8a8a
84869294
716f7776
69676a6d
706d6c6b
72727775
65636968
8887716f
91909694
5b5a7679
62615153
89897e7a
8b8d8a8a
9c9e9997
9999a3a2
6f705e60
86848784
96968b8d
8a8b9c9c
7b787373
9c9a8d8d
85859392
706e7679
67656b6d
6e6d6c6c
73757577
63636766
8987726f
90909595
5c5c7578
64625554
868a7c7d
8d8c8a8c
9e9f9797
98969fa3
807d7472
97999395
999a9597
8d8d9898
7f817c79
97999191
71718383
55545e5d
50525253
5f625c58
5e5c6164
5c5b5654
87886b6d
9e9c9b9d
71728b8b
76776868
98998e8f
8b889392
9c9e9592
9b98a19e
7d817371
9a9a9493
989b9598
8a8a989a
83837d79
97958e90
6d6d8483
54555e5c
52545154
5e625b59
5e5b6563
595c5457
88886c6e
9f9c9f9b
716f8d8c
79776766
969a918f
88899090
9b9c9195
9b98a0a2
8f928c8b
a1a19f9e
92939697
82858c8c
7b7f7679
86878582
5d5a6e71
42434749
3e413d3c
5a564d4d
5655605f
63655755
908e7979
98989b9c
84848d8f
90908381
a2a0a0a0
888c9093
a0a09296
9996a3a0
92928c8e
a0a19d9f
94939799
85848c8f
7c7b7877
85868381
5b5c6e6f
40404846
41413d3a
59594d4c
59565e5f
64635856
8e927a77
989c9a9b
82809091
8f8e7f7f
a0a19f9f
8c899092
9da09296
9996a19f
9e9e9c9d
a6aaa8a6
91919b9a
82828486
7a7b7777
70717672
58596363
49494e4f
44474141
61615653
5a595e5f
77775c60
a1a09392
91919d9d
85848485
93968585
9e9ca0a0
8f8f9492
9d9d9493
96979c9d
9c9f9f9f
a7a8a5a9
8f919a99
84838585
7b7c7777
74717574
595b5f60
4c49504e
48444241
61615555
59596260
77776060
a1a19193
8f919b9c
81838485
94948787
9c9fa1a1
8d8d9291
9d999395
94979a9a
a2a49fa1
adabaaac
8a8b9995
8a8a8283
7b7b8484
5e5e6966
62615958
6e6e6769
67676464
6d6d6b6a
57576364
80816265
adb0a3a3
8c8f9ea0
83838181
8d8c8887
91949394
8e8e918f
878b8a8d
90908989
a2a29ea0
abaaa9ac
8b899599
8a8b8381
7e7e8686
605e6868
635f5855
6b6c6968
66676567
6a6b6a6b
56596563
81816361
aeada1a1
8f8b9ea1
83838480
8b8f8787
93939492
8e8c9090
8b878e8c
93928b8a
96948c8d
a7a8a2a2
7b7b8c8d
8e8f7a7c
8e8d9694
5b5e6f70
61635255
898b7775
8d8c8b8d
7c7b8988
615f6a69
898b6f6f
b0aea7a4
8f90a2a2
84858786
7f7e7f7f
898b7e7d
94939193
7c7d8788
9e9e8387
97968a8d
a7aaa2a1
7f7c908e
92917c7d
8d8e9898
5d5e716e
64635354
89897775
8b8b8d8c
7b7b8685
63616b6a
878a6c6e
b0aea6a8
8f8fa1a1
85858487
7c7c8281
8b888080
93929591
807e8989
9c9a8485
91928283
a19e9f9e
69677d7f
8e906f6f
9e9ea1a0
68677b7d
69665757
97968483
9d9ea19f
86879898
78777d7b
92918283
9fa39f9f
90919a9d
8b8b8b8b
7b7b8482
817e7477
95928e8d
8382898b
adaa8e91
8f928483
9e9f9f9d
676a8080
8d8f6f6b
9e9c9e9d
65657f7b
67695656
9a9a8183
9e9ea09f
87879698
77797d79
8f8f8481
a0a39da0
9491999d
8b8b8d8e
79788282
80817376
96928d8c
83838c8b
aaad8d8e
