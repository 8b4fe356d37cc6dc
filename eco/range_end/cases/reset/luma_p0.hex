a5c30114
a0ac0cc2
00003e14
3e140000
0b004ccd
7bffc51f
00000000
000e4000
fe800280
10001000
4c80f680
d080aa80
0c800680
32800480
ec805c80
06805a80
96807e80
2280ac80
9ecba540
00000000
00000000
7e7d7e7f
74747676
99968282
9697a4a4
9b9a9092
a5a4a9ab
73758886
7b787676
7c7d7e7b
a0a29090
a7a9b1b1
82819594
76787776
726f7375
61616969
5d5b6161
716f6969
77787f7b
6a6b7579
69696265
7e7d8080
75767576
979a8282
9698a6a4
9a9b8e92
a3a4a7a7
76758787
77787274
80807e7b
a0a39090
a9a6aead
84859394
7977777a
6e6f7377
5f636a6c
5f5c5f5f
6f716867
7a777c7f
6b687775
6c696562
797b7977
6967716d
86856c6b
99999d9c
8e8d908d
8a878d8d
6b6b7271
74757273
67686e6c
93947c7d
9995a2a4
78758481
787a7475
67697475
5353585a
4c4c4d4e
6c695b59
7e7b7d7f
66667775
64606060
7c797675
65687171
85866d6d
9b999d9f
8d8d8f91
878a908e
6f6b7374
72767473
69696e6d
95927c7c
9699a2a4
78778583
78787672
696a7173
524f595c
4d4a4e4c
6d6a5a5a
7f7e7f7f
68687476
63605e5d
68696266
4849585b
696b504e
93958e8e
807e8b8c
6d6f7476
67686360
71706866
79777475
6967696a
8a877575
94939695
8e8c9796
7c7f8181
8e8f8383
49499294
7272565a
83828286
6b6e7b77
64666162
69686666
4c49595b
6c6c514f
93938b8d
80828b88
6b6c7373
64656064
70726564
77777374
68696d6c
87867778
95939698
8d8d9698
7f7e8381
8c908484
4b4b9294
70735659
83838585
6a6b7979
64636160
63615858
3f415555
59594645
86847c7c
77768180
696c6f6f
6e6c6060
797a7271
7c7a7675
6a6c7573
68686465
84857776
8e8a908d
87838686
9a9c9090
6465a6a3
74756969
78747b7b
69696d6e
78756c70
6063595a
433f5555
5a584345
86857a7e
79777f7f
6a696f6c
70706164
77797070
7b7c7573
6b6b7475
69656768
82837675
8c8d8c8c
83868787
9e9a8d90
6165a5a4
73756967
74777e7a
696b6e6f
77786e6c
6a6a6869
504d6161
5f5f5253
6e71736f
65676c69
69676063
6a685653
7d7e7273
93947b7e
8e8a9796
615e6f6f
78766764
8080807d
7e7c7879
93938383
8c8e9a99
8e8c8b8c
7b7c8b8a
75747874
93958786
6a6d6569
4e506362
5f5d5553
706f7170
68666a6c
66676262
696c5354
7d7c7270
93947e7e
8b8b9897
5e5e706e
76756466
8180807e
7e7d7b7b
92948583
8d8d9b99
8a8b8b8d
7d7d8a8a
77787577
91948688
7f7e8383
6c6c7975
74747372
6f6f7b7b
60606466
6d716460
7275595a
83847e7d
9fa38d8b
9798aaab
5c5d7170
6f6b5e5e
736f7475
74716d6f
8c8e8180
a1a18b8c
908e9296
807d8b8b
74707578
90908888
80828384
69687879
70707270
6d6c7a7e
63606666
716e6263
75735b5d
81837b7e
a1a18a8b
9798a8aa
5b5e7170
6c6f5f5d
72717175
71756f6e
8b8f817e
9e9d8c8c
8f8e9496
7e80898b
74727977
93938586
89889291
74727e7f
7a7b7a7a
76798784
58586464
696a5457
78756464
85857c7e
9e9f9595
8e909fa0
71737978
7273716f
706f7171
6c6c676a
86867d7d
94948381
85848a86
82828386
73717879
8f8d8184
88889492
73748080
77777979
78778784
57546461
696d5457
75796563
85857d7d
a09e9395
9290a3a3
6f727c7c
72726f6e
6d6e7470
706c6b6b
8a887d7f
93978482
85858a87
7e808386
7575787a
8e908282
85879996
64667474
7a7c7273
7f808f8b
57566868
7071585c
77766f6f
87857b7a
8f909294
7d7d8888
7a777977
807e7b78
7f7e7e7f
7a7d7979
92948a8a
77788b8c
6a686968
6a696b6f
5e5c6467
7b7b6866
85869896
64667271
7c796f71
7f808f8b
59586468
716f595b
76746c6c
85877c79
8f939593
7d7b8c88
787b7575
7f7c787a
7d7c8182
7d797977
92918a88
78788c8c
67696666
6a6a6b6d
5e5d6766
777b6669
72748386
4f4d5c5b
787b5f5e
8b8b9293
66667473
74746365
64685e61
84837171
84878c8b
7879807f
86867e80
88888c89
7b7a7d7d
83857b7e
93958d91
64639092
4d4c5350
55575154
625e5e5e
7f816a69
71758585
4d515d5b
7c7b5e5f
8b8c8f91
64687272
75736566
6565605d
83867272
86858d8d
797b8181
87867d7f
88888a8b
797b7f7f
81847f7b
9591918e
64619090
4c4a4f52
57565154
5f625a5b
837f6d6a
62606e6d
504e5351
84836466
878b9192
75727476
74776f6c
58594d4e
82806b6a
8a8c898c
9595918f
9b9e9797
8f929e9f
7c7a8181
83838080
91928c89
575a9596
3232403e
4c4c3c3e
6b6c5c5e
8a877272
62636c6d
4c4c5150
87846568
89899090
74717372
75746d6e
5a5a4d4a
81846d6d
8a8c8a8b
9191918f
9e9d9a99
908f9f9f
7a7e807f
85867f82
938f8b8c
5a579897
35343f42
4a4b3d3d
6a6d5d5d
8a887476
55525556
54545153
88886e6c
7d7d8588
6e6e6a6c
68676363
81806e6c
8b8b8e8c
7a7e8385
827f7b7a
8b888887
7f808787
7c7c7c7a
8e8e8384
8f939293
5a5a8483
2b2c3d3c
57583a3a
99998080
afafa4a3
53525456
55565253
89886e6b
7f818787
6d706c6d
65686061
7f7d6b6f
8b898c8e
7b7d8386
80827b7a
8c8c868a
7e7f8584
7b7f7a7b
8e8e8184
93929392
5c5c8484
2c2a3c3c
57573939
9998807d
ababa3a2
615d6262
68696365
83827d7d
6463716f
565a5351
54554d4f
7c796366
87878a88
908f8b8e
99989392
9c9c9b9e
81808d91
817f7e7b
8a898585
9594928f
64678a8d
35314144
73714c4d
b0b09597
c5c7bfc2
60615f60
696c6362
85857a7c
63656f71
58585251
53544e4d
797d6766
868a8b88
8f8d8d8e
9a979593
9d9c9e9d
82818d8d
80817d7e
8b888382
9495918f
66688a8a
31344442
71734949
b2b39697
c9c5c3c2
83836e70
82817e7e
6a697576
3d395251
36393636
4b484443
6c6f5559
90908686
8e909192
83858a8e
6f707978
5a5b5c5d
7a776363
85868886
8a8b8789
85828d90
5f61706e
6b6a5d5a
91928284
95979a9b
8082716d
85817c7d
68677674
3a3d4e4e
39393334
4b484140
6c705857
928f8584
918f938f
86828a8b
6d6d7c7b
5c5c5c5e
77796467
86848784
8c898888
83858f8e
5d61726f
6a6b5b5c
95948180
96959a97
82846b6c
97958a8b
7274878b
3c3d5051
45473f3b
41404847
5a594746
807e7471
84848484
85858586
66667a7c
4e4e5255
76765f60
85878082
918f888a
87878e8d
696a7475
68676463
797b7173
7d7d7b7b
85866d69
97998a89
7274888b
3d3c4e51
46433e3d
44404a46
5b5b4845
807e7474
83828380
86858785
6a69797a
4d4f5355
79775e5e
84858480
918d868a
8886908f
6a6c7476
696b6060
78797273
7d7d7e7d
7c7c6a69
9a9a8a8a
7b789190
40405553
423e393a
33303b3b
433f3133
66675857
6e6e686b
7d7e777a
696b7676
5c5f5f5f
7b786569
84857f7c
8b8b8786
807d8986
5e5c6a67
5a5c5052
6c6a6161
83837475
7b7d6869
9b9c868a
78779191
3e3f5154
40403b38
31323c3f
3f3f3133
6365575a
6f726c6a
7c7f7a77
6c697878
5d5f5e5c
7b776565
83857e7e
8a8a8783
7d7d8a8a
5d5c6a66
5d5b5153
6b6a6461
80837478
8e8c7f7f
afb3a5a5
8c8ba6a7
4f526764
40404142
2e2f3736
3b3c2c2b
595d504e
6162615e
6f726a6b
72727375
7d7f7576
8b898688
83848283
8685807f
78787d7c
696a6968
6163605d
73726563
9b9a8888
908d7f80
b3b3a4a6
8e8ba9a7
4f506463
41424442
302d363a
393c2f2d
5b5b504d
64616161
70716868
76727475
7b7b7779
8b888486
84828481
89858083
74787d7f
68686668
61615d5e
70746566
98998486
9c9a9e9e
b1b1a9ab
9796ada9
5c5d7173
3c3c4445
2a2a3232
41403432
51505250
50514e51
5c5a5653
75766564
9594898c
88889797
7c7f807f
83838486
6d6e7877
6e716a68
6d6f6b6d
84887373
acaf9d9f
9b9d9d9b
b3b4aaaa
9796a9ad
5b5e7272
383c4242
2b2b312e
44433335
53544f50
5253514f
5a5e5657
72736764
98968b8c
88899a9b
7f7c7d7e
83868384
6e6e7a78
70706a69
706e6c6b
87857572
b0ae9f9e
9c9ba19e
abaeaaa9
9593a6a6
69697c7d
47475456
43444445
4f51494a
4e515652
4949494a
5a5c5151
72716667
9d9b8d8b
9391a2a4
807f8885
7c7d8080
696c7474
85887673
8d8e8889
a2a39291
a9a8a8a9
9d9da09f
aeada7aa
9293a7a7
6968797a
4b475654
40444544
50524847
514f5453
4b4a4749
5c5b5252
71736664
9b9c8c8b
9294a3a4
7c808784
7b7b8280
6c6a7174
85867577
908c8a8c
a4a39490
a6a9a9a9
8d8b969a
8c8b8c8d
7e82888c
6d6f7776
5d5e6867
59595a57
67676464
52556260
4a484746
504e4f4d
57594f4f
8685706e
8b8a9597
77757f81
72727b7d
67656e6e
807c7373
898b8185
aeaf9799
9e9dabab
8b8e979a
8a898a8b
82808b89
6d717774
5e5e696b
5956575a
68646161
52516162
4b4b4747
4e514e4f
59574e52
86886e6e
8a8b9594
7675827e
75727c7c
6567716e
7d807473
8c898583
afac9997
9e9cacab
8a888b8c
6e6e7d7c
60616c6d
6a6c6868
75737677
6c6d7070
71707471
5a596966
50514f4e
5b5f5858
62625f5f
89877474
94949a96
787a8884
66677171
65656463
78787775
7d7d7775
adb08e90
a29fb2ae
89868c88
6e6f7e7e
5f606d69
6a6a6666
73727878
6c6e7273
70727175
5b596867
53535151
5d5e5656
61625b5f
8b877270
95949999
78798585
66637373
64626565
76797776
7b7e7674
b0af9091
a0a1aeb0
90929493
63627f80
4b4a5353
5f62524f
7f7f7776
73737b7b
76757879
6362706f
5d5f5d5e
67696060
67656367
82816f71
8a8b908e
696d7b77
5b596564
5a595b5d
63606a67
64615b5c
b3b38787
b1b1bebc
91939090
63658180
4b4b5653
5f61524e
7b7d7776
75737a79
73737876
6663706e
5f5d5e5a
65676164
67646465
81847371
88888e8e
6a6a7779
5d5d6165
5c5a5a59
60636766
64605b5e
b1af8483
b1b0c0be
a0a09699
6362898a
2f334644
494d3536
797a6867
7a7b7b7e
76747878
67697072
61636062
7e7a6c6e
7b7b8281
7c7c7a7b
7f808484
6b6c7572
60626767
5d5f5c5e
62616a6a
6064615f
adb08989
b5b6c2c2
9f9d9897
63628b8b
2f334546
4c493235
7b786664
79797c7b
76757779
69687372
61616162
7a7e6e6e
7c7f8182
7c7c7c79
7f828382
6a6d7474
63646767
5f60605d
6464686b
60615f5f
afae8a86
b5b6bfc2
a4a6adac
65658a8a
2c2b403f
42412627
7072585b
7c7f7778
85837f7f
74778083
6c686b6d
88897a78
817e8c8d
6a696f71
6a6b6d6a
5f606060
6767615f
64676869
66646b69
6f6f6a6a
abae9696
9f9fb4b4
a2a4adad
66658a8a
2a2a4042
3e3e2826
7170595a
7f7f7677
83847f80
77758082
6868696c
8a8a7877
80818f8d
6b6d6e70
6a696a6d
615f6060
69685f62
67656566
64656d69
706e6968
adac9696
9d9eb1b3
a6a7bbbc
62638786
2f2f4242
40422c2b
6b6b5353
84857270
9b9c9393
827e9293
6f727372
96948383
8d8c999b
6a6a797a
66636965
60605f5c
74746866
75747679
67696f70
7f7f7275
a3a19d9e
898b9e9c
a6a7babb
65658686
2c2e4440
41422828
6b695553
85847371
9c9c9494
7e819190
72717073
97978282
8d8b9a9c
6a6b797a
65666565
5d5c605c
71746566
76737976
66687272
7f7e7174
a2a09d9b
8b8c9d9d
