a5c30114
a0220c62
00003e66
3e660000
73003ccd
c6ffeccd
00000000
fbc44000
fec00260
09c42000
ccc80ec8
02c8b2c8
aac880c8
4cc816c8
62c8fcc8
32c8b8c8
44c840c8
6ec838c8
c8478d64
00000000
00000000
a6a9bbbc
70718c8b
6f6f6b69
90938182
969a9a9d
95969494
84859090
56576c6b
605f5151
83847677
60617c7d
44444846
59574a4c
6e6e635f
97978582
a9a69fa0
aeaea5a6
a3a3a8a8
9d9e9d9d
b1b1a4a2
a7a6bcbe
70708c8a
6f70696a
92918080
99989a9a
95949593
85858d8e
5a586968
5d5d5350
83847579
60607d7b
42414547
55564a4d
6e6f6163
98978285
a6a8a29f
adada5a9
a5a4aaa6
9c9d9d9b
b0aea2a5
c2c4d6d5
8b89a6a5
898a8181
aaa8999a
a6a7acab
98969d9b
82838d8d
57566968
595a4e4c
81827372
68657e7b
57545753
68675f61
817e6f70
a1a29494
a1a2a19f
9c9e9998
95939898
8f919393
9ca09899
c3c0d5d5
8989a8a7
89867e7e
a8aa9a97
a6a6acae
99979d9c
83808e8f
54546a69
5a584b4b
82817370
65647b7e
56575555
67655f60
7e817170
a2a29595
a1a29fa1
9e9e9a99
94949a99
8f8f9591
9d9f9898
d4d4d9d9
a5a6bebd
97979491
b7b8a3a3
b1b5babd
91949f9f
80818b88
5758676a
64645253
98988280
807e9595
71716f6f
78787676
8582777a
8e8d8b8d
8f8d8989
8b888c8d
82818486
86868a8d
83838786
d4d2d9d6
a8a8c0c1
97999292
b5b7a0a2
b4b1baba
95949fa0
827f8789
5955676b
62645152
95958181
7e7c9596
6e716d6f
77767373
8585777b
8e908e8d
8b8c878a
8b898b8a
85848587
83858a8c
85848a89
cbcec2c2
aaabbcbd
91909391
65637471
6e6c6b6b
9d9e8182
b4b1adaf
a4a3abaf
87889090
acad8687
9392abac
7a7b7d7e
7b7e7a7d
8d8a8182
85898e8b
8587807f
86898a8b
7677807f
76778183
686c7b79
cccec2c2
aba9bebf
91929392
67657375
6f6e6a6b
9a9b8485
b2b0b0ae
a3a4adaf
86858f91
adad8584
9490a8a8
7a797e80
7f7d7b7c
8c8e8280
88888f8b
86877d7c
86878b8c
7877807e
797a8485
6c697a79
abae9f9f
92939b9b
7d7e7b7b
696c6866
65676b6c
88866d6b
afb2a4a1
a4a5afaf
9090989a
b0b28285
9697adab
7b7a8484
76767777
81837679
7d7b8483
8a8c797a
8d8f9796
6c6f807e
69687374
595c6969
aeaa9da1
91909d9b
7b7b777a
6c6b6668
63646c6c
86846c6c
b1b2a3a2
a3a6b1ad
8e8e9a99
b2b38181
9796aaac
7b7b8185
72737674
82827777
7f7c8484
8a8b797b
8e919495
6d708181
69677471
5b5a6a68
8b8b8482
74747c7e
6c696769
76776c6d
5f616e6f
71705b5d
9b9a8a8e
a2a3a2a5
8387999b
a1a26f6d
969a9ea2
8584908f
706c7878
797c6d6e
8384807e
989b8989
9a9ba5a1
68698182
55555e5d
52545a59
8b898285
73747c7c
6d6b6968
7373706f
615e716f
72725d5d
9c9c8e8b
a4a4a3a4
85869b98
a39f6d6d
98979ea1
8784928f
70707977
7d7b6d6f
83877f82
9a9c8a89
9b99a5a1
676a8180
56555d5f
50525958
6f71716e
67686a67
6c6a6867
71716e70
4d4e6565
5a5d4b4d
89867272
9fa09998
7a7a9599
82835a5b
999a8b8c
9f9fa3a6
79798a8e
75776f70
91908184
a7aa9c9b
9596a6a6
5e5e7876
4d504e51
5c5b5956
716f6e71
6a666a68
6c6e6b68
70727071
50516161
5b5e4a4b
86897375
a09f9c98
7a7a9595
8183595a
9c9a8d8d
a19da2a4
7a7a8c8d
78766c6e
91938482
a8a79d9b
9895a6a2
5d5f7478
4d4c504e
5d5c5759
67686b6a
686c6366
73737271
62636c6a
3d3d4d4c
54573e3e
84856e6f
96979290
6e708889
65685c5d
989b7c7e
b0aeb0b0
8e90a29e
817e817f
a3a08b8c
b2afadab
88869c9b
57586764
5d605957
7777726e
676a6b68
68696565
75727275
63636969
3c3a4e4d
58553c3e
85836c6e
96989492
6e6e898b
68655f5c
9a977b7d
afb1adac
8c8e9ea0
82817e7e
a19f8f8b
b0b2ada9
86849b9f
58586666
605d5858
76737172
6a676868
6c6b6567
70707477
5c5a6866
37364242
68664343
92908081
80808c8d
65626d6f
61636b6a
96957c7c
a9aaa5a2
9f9fa5a3
94989997
a6a8999a
adacb0b1
7f7f9899
5f626263
7e7f706d
96949391
6a6a6a69
6b6e6966
726e7474
5d5a666a
35344544
67664544
93918280
807f8d8c
66646c6e
64616b6d
94957d7e
a6a6a3a2
a09fa7a6
98979998
a8aa9d9d
acacadad
7e7e9799
5f606461
7b7d6c70
94959290
76757878
6a6b6d6f
5f5f696d
3a37474a
57573f3f
837f6b6e
95968e8e
7b789190
5d5c6466
78786868
87858686
89898583
a7a69498
a5a8a9a8
a4a5a4a4
aaa9a6a6
827e9797
716f7171
92927e7e
adb1a7a6
76757a79
696b6c6b
625f6b6d
3b394a46
59593f3e
817f6e6b
97999192
7a798f91
5c5f6463
77766766
84868686
8b8c8385
a4a79694
a8a8a9aa
a3a6a1a3
a6a7a6aa
81819798
6f726e6e
9491827e
afada6a7
93909998
6f6e7b7e
56586766
33353d3f
61634142
8c8c7f7e
86878f8b
67687774
73716567
918e8485
76768989
6f6e6466
a29f8483
adabadab
9d9da1a0
a7a4a3a4
8889a0a1
74747a7a
94948180
bdbbaaac
9092989c
6d6c7a7c
56556365
33373d41
64644542
8e8d7f7f
84838c8e
686a7874
74746865
91918486
77758888
6f6d6566
9f9e8683
aeacadac
9f9ca4a3
a8a4a3a4
888a9e9f
7578777a
95947f80
bdbbadae
a9abb8b5
76738d8e
5b5c6767
47474c4a
7b7a575b
a1a5979a
78789591
5b596361
81806968
91929091
6467807c
6262585b
93957979
9f9f9c9e
95939395
a9a8a39f
8588a3a5
6767696a
94927271
bfbfabaf
a9abb4b4
75768f8c
5a5c6969
48484e4c
7d7b5a58
a4a3989b
777a9295
5d5b6263
7f7d6b6c
91928f92
68657c7f
64625759
93937b79
9c9d9b9c
94959293
abaa9fa0
8884a5a4
65656b6c
94927273
bebeafae
aeabaeac
98999798
8b8c888c
75777d7a
75797172
67687675
4d4b5755
6e6a5a58
6463706d
59565556
6d6f6665
696c6d6d
95917879
b5b7b1ae
9395aeaf
8f8d8988
a6a89494
bfc0b2b2
c1c0c3c4
9c9cb9b8
afababad
97999a97
8e8a8a88
76737c7a
78756f6f
6a677679
4e4f5554
6d6b585b
66676e6f
58585555
706c6568
6c6b706d
92917979
b6b9aeae
9697afaf
8c8d8685
a7a79597
c2c1afb3
c0c1c4c4
9b9eb7ba
9b9a9ca0
7e7d8084
83837775
6f6f7678
8081706d
9291918f
77768784
76797476
67687571
4e4f5857
595b5253
6f6f6467
91927d81
a5a8a4a4
908f9c9c
999a8d8e
a3a29e9f
b9bbaaa9
c3c4c1c2
a9a5c2c5
98979ca0
807d8384
827f7979
72707674
80806e70
8f919190
7a768385
75797377
68697271
4e4f5a59
5c595050
6c6e6765
92947d7e
a6a5a5a6
8f8e9c9f
96998d8d
a6a29b9b
bab9aaab
c5c5c4c0
a8a7c1c1
84858c8b
67696f71
77776966
6c6f7371
908c7275
adada7a6
8a8ba1a1
6b697573
61626664
42435452
3c3f3837
66645252
88897a78
88898d8d
85858384
a0a09291
9b9a9e9c
b2af9c9b
c8c8c3c3
afafcacb
87868d8d
676b7372
7676696a
70707270
8c8c7574
afafa9a7
8c8aa09f
696b7577
5e616462
43415352
3e3b3939
63635151
85897978
88888d8d
85868185
9e9f918f
97979b9d
b3af9e9d
c9c9c4c4
b2b0c8c9
72717271
65666866
72736967
71707274
91907a77
b1b2a8ab
83819e9e
54556461
50525353
34344548
2b282928
5255393a
7e7e6b6c
75767b7b
7f7f6f73
9b999192
89889093
a3a48a8a
c7c7bdbd
b5b5cdca
6e6e7073
65656965
7674666a
6d707272
92917876
b2b0aba7
83839fa0
55566461
50535353
33324648
282a2729
54533b3d
7b7e696c
74757d7a
7e7e7272
9c9b9091
87899293
a4a2898d
c7c6bdbd
b5b6cbca
696d6664
71716f71
7b7b7475
7c7b7e7d
95948482
9f9f9e9e
69698686
3f414847
47434241
302f3c3b
32322c2d
4d4d3e3c
78796266
72747a79
77766b6d
8b8e8282
7d7e8382
9599807f
bdbbafae
b0afbcbf
6d6d6664
74746e70
7f7b7576
7a797d7b
93958585
9d9ca2a2
69688687
3d404947
45474341
2f2d3e3f
33302e2e
4d4f3d40
79786264
72717c79
75746a6b
8d8e8682
7e7f8484
99987f7e
bdbfb2ae
afadbbbf
6366575b
85857272
67646264
706d7573
73726f6d
a7a78d8a
b3b1b3b4
83859b9e
62646b6e
41405a5a
55584e4c
5f5f5b58
82856d6c
82848988
706e7372
83837576
7a7d7f7f
8a887977
a4a29597
8f8f9d9d
65635b59
84817576
67686261
706d7774
73726c6c
a6a6898c
b3b1b3b3
82859a9a
64606a6a
3d415a5d
58554d4e
5e5f585a
82816e6c
8082898b
72717174
82817878
7c7d7d7e
8a8a787a
a3a49596
90929b9e
5f615b5c
8d8c6f70
706e6666
76737678
7b7b6f71
a2a28d8b
a4a7abad
6e718b8b
4b4c524f
5a5b4a48
85847578
7e7f8384
9c9a8586
9b9ba2a1
78788486
80827778
82838382
7d7c7675
86887e7c
72707c7c
625e5c5d
8d89716e
6f6f6867
74757876
7a78736f
a09f8c8e
a4a4aaab
70728e8d
4c4c5150
595a4b49
83847475
7d7d8586
9b9b8788
9b98a2a1
7a798585
83827777
82838181
7d7d7675
86847c7c
71717f80
63606d6f
87866b69
7f807c7d
80828582
88877e7e
9b999195
84849698
4e4c6766
373a3432
6c6b3c3e
a2a39290
9596a0a0
a7a69a96
a0a3aca8
8a879595
8887868a
7f828787
6c6e7372
74736b69
66636f6e
60636d70
86876769
7d7f7c7c
81818181
8a877f82
979a9192
84849897
4b4b6666
3a393236
6c6c3e3d
a3a49290
96989e9d
a3a39799
a39fa9ac
89879592
88898a8a
80818689
6e707273
74766b6a
66656c6e
6c6a8985
817e6b67
9b9a8e90
9b9ba1a4
817e9090
6c6b7374
615f6b6a
3e415152
2c2e2b2c
75723331
aeaa9a99
a1a1a8aa
98979696
95989a97
98959997
8f93999a
7c7f8989
6a696f72
777a6a67
6f737673
6b698585
817f6769
9b9c8f8f
9a99a0a4
7d7e8f8e
6f6c7572
625f6b67
3f404f4f
2b2f2a29
76743032
adab989b
a0a0aaa7
979a9796
96969797
97989598
908f9d9a
7e7f8c8d
6a6a736f
7778686b
71727777
8986a5a6
8484807e
a7a79699
aaa6adb1
7c7d9997
55576766
4d4d514e
44424b4a
2526302d
7a7b2122
a8aa9999
9a9ba8a6
7f7f878b
7c7d7979
91918a8c
96949b9c
87879294
7f7f8081
8f8e7e7e
84838a88
8987a7a9
8783817e
a9a69799
a7a6afad
7c7f9996
56576467
4f4d514f
43424c4d
26242e2f
78782123
abab9999
9c9da6a9
80818789
7d7f7a79
91908d8d
96929a9b
85899391
7f7e7f81
92907f80
85848b89
a7a8bdb9
96999d9c
acab9290
adabb3b3
75779799
3e405255
4e4f3c3f
5e5a5d5d
272a4342
797a1f20
9c9b908e
908c9c9c
69697a78
69665f60
83837879
94969394
9b9b9ea2
9b9a9699
a5a89b99
928e9e9e
a7a4bbba
97979d9d
aaa89091
abaeb5b5
75759a96
3d3e5455
504d3c40
5c5a5b5b
29284442
7c781d1c
9c9d8f91
8d8c9c9c
6b6b7b7b
666a6160
8582787b
94969193
9c99a0a0
9b9a969a
a6a69c9c
90909a9a
b6b4bebd
a3a5acac
8e8ca09d
77747f81
6f6b716f
86847271
898b8d90
67657475
68686362
77766f72
83857d7f
86888788
686c7a76
686c6263
8482787a
999a9392
aaaaa6a7
a5a8a5a4
b0aea8a7
9c9aa8a5
b4b5bebf
a5a3acae
8d8c9c9d
76747f7f
6c6b716f
83847073
898b8e8f
68667373
68696061
73767171
82817e7c
8487878b
6b697879
696c6163
8583797a
999d9093
a6a9a6a7
a7a6a3a6
b1aea5a9
9a99a7a8
a5c30114
c0d20c82
00003e25
3e250000
c2003354
3dffe7ae
00000000
90804000
fec00260
09c42000
d8c8a6c8
e4c8b4c8
f2c826c8
6ac814c8
74c85cc8
28c82ec8
6cc8e2c8
bac8a6c8
b4df9464
00000000
00000000
898da19e
69697372
787b6e6f
95948d89
91909899
92928d8c
79768587
57555956
6d6e5554
8b8c8586
5c5a7b7c
41414545
5a594b4a
6e6e6361
96958383
adaea3a3
b1b1aaaa
abaaafad
9d9ea39f
aba9a1a2
8d8b9fa1
696b7272
787c6e6f
94978d8a
8f919598
8e908f90
79768684
54575a5a
6c6f5653
8b8c8586
5b5a7d7c
3f404441
56574b4a
6c6e6360
95958284
adaea4a3
b0b4aaad
a9aaafb0
9b9fa3a0
aaa99fa1
a2a3bcbd
74748182
84877579
a2a19799
9f9fa5a5
99989698
807f8c8c
55535f5d
64624b4d
8585777a
5a5d7375
4b4c4a4d
5f605455
75736969
9c9b898b
a2a49d9e
a2a59f9e
9e9ea2a2
99979796
a6a49c9e
a0a0baba
73738485
88847777
a2a19995
9c9fa5a5
98989699
82818d8b
56565e5c
64624b4e
8482777a
5e5a7377
4d4b4a4d
5f605757
74776865
9c9c8a89
a5a49f9e
a5a4a19d
9e9aa1a2
98999999
a7a39e9d
b9bdd0d2
9190a3a3
9f9e8f90
b9b9abac
a6a7b3b6
92939696
797a8285
524f5b5a
67654b4c
8b8b7f7d
6d6c8383
64636262
72706c6b
85877778
a1a19497
9b9b9999
92939193
8a8c8d8c
8c888d8e
918f8d8c
bdbccfce
8d90a39f
9f9f8e92
b6b7afac
a9a6b4b5
95929698
7a798583
4f505858
67664b4d
8a8d8181
6c6c8184
66646363
70726b6d
85877775
a19d9494
999c999b
90939293
8b8d8e90
8988908f
918d8e8e
c9c6d4d3
9d9cb5b2
9e9c9495
74717572
7271696c
65656d6e
80806a66
a6a89a9b
9f9ea5a8
a7a89092
8687a09f
78777b7a
7b7b7d7c
86867b7b
83868888
82817e7a
84838989
7b7a8182
80808385
7b7a7f82
c8cad3d5
9d9cb2b2
9b9c9498
74757474
6e716c6c
65616e6d
80846966
a7a69c9a
a19da6a8
a7a89391
88879f9e
797b7a7b
7c7a7c7e
82857d7c
84828484
81817c7e
87848989
7d7d8181
827e8787
787c8282
b5b5bcbc
8f92a6a7
8d8e8a8a
6d6c6b6a
72736d6e
58556665
6f6e5a59
96998587
9c9aa1a2
b7b58a8a
8f93adab
787a8181
7b7d7b7b
8e8f8685
87888f8f
86887c7c
8b8c9293
72748483
7674797d
67646f70
b8b4c0c0
938fa9a9
8c8f878a
6b6c676a
73736d6e
57576665
6d6e5859
98978885
9d9da0a2
b7b48a87
9191adac
797a7f81
7c7f7878
8e918584
8a868f8d
8886807c
8a8b9392
72718381
72757a7b
66657173
8e8c9797
72707f7f
73716e6e
716d6e70
68686f6d
45465256
64654a4c
8c8c797b
92939a97
b1af7d7e
9294a7a7
777b8683
6b6b736f
77787172
77797979
8e8d7679
95949b9b
6c6f8685
62626869
5c5d6261
8a8c9497
73708082
72736d6e
6e71706f
68676b6e
46465456
63654a4a
8c8e7c79
9294999b
afad7c7d
9494a7a4
7b7b8586
6b6f7070
7b797272
78757978
8c8e787a
95949a9a
6f6e8482
64606b69
5b595f5f
77747d7c
64666b6c
66686763
70717673
58566566
3a3b4142
686c4c50
8e8e8080
81808e8e
98966d6e
989b979a
8b8e9999
6c6d7d7e
7f7c6d6d
93918886
a4a49594
a4a4a9a8
6b698987
4e4b5758
504e4d4f
77777c80
64656f6d
68676463
6f717374
59586865
3d3c4144
696a4d4e
8f8b8383
81808c8d
96966d6d
9c999a98
8c8e9a98
6e707c7d
7b7e706f
93908688
a4a29292
a3a6aaa9
6b6b8b89
4c4b5858
4e4f5151
63626565
6a6a6462
6e6a726e
67656e70
4a465757
4b4c4243
7d7c6466
91908d8e
706e8184
75746165
a1a08686
a9aaacab
7d7d9692
73726c6e
91917e7d
acac9d9f
9090a1a1
5c59716f
4e4e514d
65635858
62626666
6a686466
6b6b6e72
64676e6f
48495554
4a4d4145
7c806365
91918e8f
6f6d8284
73766463
9d9d8689
a7aaabaf
7f7f9593
6f706e6e
94917f7c
abab9c9c
9092a1a1
5d5d6e71
4c4d4f4e
64615859
6b696a6b
74746d6d
6e6c7777
52546465
3d3e3d3d
676a4f4e
8c8c807c
8887928f
67687978
65646566
9ca08380
b3afafae
9594a5a7
8c8b8c88
a9ab979a
b3b5b1b2
86859f9f
5a586968
67645c5f
807d7875
6b6a6d6c
73776c6a
6d6c7979
53516363
3e3d4140
6a695151
8a8b8080
8a878e90
69687777
64636764
a09e7f80
b1b2b0ae
9795a5a3
8b8c8c8c
a9a9999a
b5b6b2b3
85889d9e
5c5b6969
65685c5b
7c7e7478
6865666a
6e716767
5b5f6e6f
42404747
64644c4c
8d8e7a7a
a2a29d9b
76749495
504e5b58
6c6a5958
92918481
a3a19c9c
a4a7a6a3
999d9fa0
a3a39999
adafacac
7b7d999a
64666665
83857573
9f9f9798
65656868
6e706869
5f5c6e70
41424849
66654e4d
8a8e7676
a2a29c9d
78789396
4f4f585a
6c695857
93948482
9fa29a9a
a3a4a5a6
9c99a0a2
a5a2999c
acafaba8
7f7c979a
67646768
83867373
a1a09899
75778480
68666f6b
484b5c5e
39383739
66674b4b
88897679
92929092
6f708184
68696260
86877d79
7b7b8a89
807e7776
a5a6928f
aeaeadad
a4a5a8a4
a7a9a5a7
8a8a9f9f
76737676
8f8d8080
b0b2a2a2
75748383
6a686f6b
4848605e
37363937
66654a4c
8c8b7778
93929092
6d6f8480
67686464
8688797d
7d7c8b8a
7f7e7777
a7a48f90
b0b0acad
a7a5a5a7
a6a7a8a7
89879f9c
73747576
8f8f7f7e
afb3a5a3
87849897
66687373
48465d5e
403e3b3b
7a7d5a5b
97978e8e
76798685
63606567
7d7a6a6b
91939091
686b8682
6c6b5e60
9f9d8482
aca8adaa
99989e9c
a8a89fa0
8d8ca4a4
72717a79
928f7d7b
b6b8a5a7
8786999a
6a6a7473
49465d5b
3d3c3838
7e7a595a
98978f8e
797a8688
5f616767
7b7c696a
91929293
6c688684
696a6062
a19d8585
a8ababac
989a9c9f
a5a4a1a0
8d8ea5a5
7375797c
92917b7b
bab8a7a7
adacacab
9d9fa4a4
8b8d9b98
72728486
70707472
6b6d7674
3f3d5353
4e503b3c
67686362
51515f5c
6e6e5c5c
6e6d7174
76766566
b2b39290
b8b8bcbd
85859c9b
8c8b8483
aca89c9b
c1c4bcbc
b8b9c2bf
aeaeaeac
a09ca5a4
8a8a9b98
76728785
6f6d7372
6d6a7775
3f405553
4d4d3a3c
68656562
52515d5f
6c6c5c5a
6f707273
74736464
b1b38e91
b5b9bfbe
85879e9a
8a8d8483
abab9c9e
c1c2baba
bab9c1c0
a5a5a7a5
8d8d9695
84808786
74738583
73727273
84868280
6c6b7b7f
6e6f6668
71727876
54556767
5d595454
6c6b6663
7b7d6c6c
a7a48e8d
a7a7adb0
88899598
99989090
aaa9a3a3
bfbfbab7
c1bfc4c2
a5a6a5a7
8a8d9998
82828788
73748585
716f7271
84888280
6a6c7f7f
706d6668
73747977
57566566
5a5c5453
6c6c6364
7c7c6d6f
a6a79090
a7aaadb1
898b9695
98979494
a9aca5a4
c0c3bab7
bfc3c4c4
8d909194
7172817e
71746c6f
6f71777a
75736d70
a3a49294
9496a8a6
75768383
696a7174
52566466
45434949
5a5e4d49
7e7e696b
99998d8d
95949b99
8d8a8b8a
9c9d9d9c
a19f9c9e
bebbaeaf
c5c7c2c4
918f9490
74717e80
72746e6e
6f717a77
76736d6e
a3a19493
9492a4a7
78768181
6c6b7470
55556463
45434647
5e5a4a4c
7c7c6b69
97978a8e
93949999
898c8b8b
9e9e9c9d
9fa29ea0
bcbeb0ac
c5c6c5c2
7d7d7c7a
67647272
68686361
70717271
7d7f716f
b4b49d9d
9d9fb7b4
69688484
58575d5e
49485859
2d2a3539
41432f2f
6e70595b
80817d7e
76727b7a
8c8d7d7d
9b9b9e9f
93929093
b7b7a4a1
cbccc6c3
7c7b7b7a
64687373
6c696365
6e717375
7f7c6e6e
b6b49c9d
9d9fb7b7
68688182
58595f5e
4c4b595b
2c2d3938
43453030
706d5858
82818180
7373797d
8b8d7a7d
9a989e9c
91909294
b8b6a3a4
caccc4c4
68666264
68676767
73716c6b
75727a77
81847375
a8ab9b97
8f8fabab
504f6f71
47464b4b
3c3d4b4a
24242b2f
34352727
64604b4b
7a787878
696a7273
8b897676
8f8f9698
81828184
aaac9393
c6c8c1bf
68676264
68686966
74746a69
7374797a
81807573
a8a89997
8d90acac
504f6f72
47474b4b
403c4b4c
26252f2e
36372725
62634b4c
7b777a78
6d6d7171
8b8b7578
8f8f9597
807f8480
aba99292
c4c6c1c1
68675e60
7a7d7175
81817d7e
75737571
73716f6f
8d8e7879
abaca4a7
9395a6a2
72707f82
64626869
36385f60
46483d3c
64615052
7d7b7879
6968777a
7a7a6d6e
83818787
78777a7a
a0a08b87
b4b6b1b1
6a6a5c5e
7c7c7575
7f807f7e
74747372
72737170
8c907a79
abaea6a3
9296a6a5
71737f7f
64666967
38355f5f
46473d3d
60645352
7b7e7a77
6c68777a
7a7b6f71
83818585
78797a7b
9fa08b87
b2b3b0ae
57584f4f
7c7c666a
9d9a9291
7473716f
7471706f
94957f7c
b1b2aaaa
8c8fa4a3
5d617276
53525657
615e5051
6b6b6c6b
72736566
96958d8b
78789394
6f6f726f
7b7f7b7d
79787f7e
82827d7c
8d8d8c8f
585b534f
7e7f686a
9c9c9091
75727273
71747173
9595807d
aeb0a9a9
8c8ea5a6
5e5d7573
53525855
5f5f5351
6b6d6b69
73726765
9895898d
7a7a9394
6e707070
7b7b7e7a
76798080
83847a7c
918f8c8c
63646466
7f7e6869
a9aa9996
7b7c7879
7c7e7a79
95958989
9f9fa1a0
73778f8f
45455b5a
46434344
8a864647
9598969a
92948f8e
acaea5a2
8e8fa8a5
7d7a7f82
86878383
7a7a8485
77757678
797a7877
64646567
817f6b6a
a8a79698
7d7c7b7c
7e7d7b7b
96958789
a1a1a3a2
77758d8e
4547585b
42424341
89874744
97959797
92958e8d
acb0a3a5
9192a9a7
7e7b7f82
87848586
7a798685
73747477
78787b79
69677777
75736462
acab9594
72736967
716e7574
7b7a7470
a6a78e8f
aba9afab
86859a9a
67677376
97985e5f
a2a2a6a6
9a999c99
a7aba4a1
9896a0a1
90928e8e
8c8a8d8c
74748482
66676c6d
6c6f6968
67697b79
74766364
acad9591
74726a69
6f6f7273
7b7d7474
a7a79190
adacaeab
87879c9c
64667475
96955d5e
a2a6a7a5
98979b9c
aba8a1a3
9a98a2a1
928e8c90
8b8a8e8f
74778581
67636b6e
6f6e6c6b
7f809696
73746e6e
a19e8a8d
75726a6d
72737573
807e7375
a0a38f90
aaa9aaab
7d819796
53546565
9c9e514e
adabaead
9498a2a4
90908f91
98958e8c
a1a49897
928e9799
75738081
6f6e716e
7d7f797b
7d819898
77746c70
9f9e8b8e
75746e6c
70747775
7e7d7274
a3a28d8f
aaa8aca9
7f809595
53556667
9b9d514f
aaaaacad
9596a2a0
8e918f91
99988b8b
a2a29898
90919697
73768382
6f6e716e
7e7d7777
9ea2b5b1
888b8c8c
99968f92
80807a7a
7c807e81
878a7e81
99989593
8f8e9a99
5c5e7675
3c3a4846
95943f3d
a2a6a4a5
84839895
6e6d7376
8080706f
99958486
95969292
8a889391
88868589
94929291
9f9eb3b1
8c888d8d
9997908f
7e817d7a
807c807f
8b88807f
99989293
8f8e9a9b
5e5e7773
383c4847
98983d3e
a3a5a5a3
84809995
6f6d7576
7f806d6d
99988586
95999194
88889191
86888688
94958f90
b5b3bcbf
9e9fa6a7
9b98a09e
81838b89
78787a7b
696a6d6b
90907d80
7a7a8d91
5b586663
6d6f6160
8a8b7e7c
98959894
77778f8c
5d5b6a68
75766461
9292817f
a0a09597
9d9ea3a2
a0a29e9e
a6aaa9a8
b5b2c0c0
a29fa7a6
9a999c9d
84828b8c
78787b79
66686d6b
908c7e7f
7977908e
5b596564
6c6b6063
8b8d7d7c
98969495
7a798e8d
5e5f6767
73736462
92927d81
a0a09796
a0a0a2a0
a4a2a29f
a6a7acaa
a5c30114
a0460ca2
00003de3
3de30000
6b0029db
43ffe28f
00000000
5e2e4000
fec00260
09c42000
dec816c8
d8c84ec8
06c8ccc8
50c8a2c8
c0c8a4c8
dac832c8
8ac822c8
62c81ec8
cf98da64
00000000
00000000
7c798d89
6e6f6b6a
82837271
96958c8f
87878f8f
85858b89
6d6a7c7b
58555252
7a7a5d5d
96938d8f
62628481
40424844
55564d4a
65636361
8d8f7b77
a9a59b9a
b1b1aaad
b1b4b3b3
a0a0a9ac
a2a19d9c
7a7a8989
6c6f6c6e
7f826e6e
94958b8e
87888d8d
89858a88
696b7c7a
58585555
7a78595d
94968f8d
64638282
3f404848
5658494d
65666263
8c8f7877
a5a79c9d
b1b1acaa
b3b3b6b7
9fa1adad
9e9fa0a0
81839d9e
696b6b6d
85847474
9a9e9493
97939c98
92949694
78788a87
53565c59
68694e4d
88867a7a
5a5c7778
42434548
55544b4d
6769605f
8f927d7c
a4a39c99
a8a9a4a4
a8a7a9a9
9b9aa1a0
a5a49a9d
82839fa0
6b6d6b6d
84837571
9c9e9593
9393989a
93959796
797a8788
55555b5a
676b4d4d
86867a7b
585b7578
43414547
54564b4d
6867615f
90927e7c
a4a79a9a
aaaba6a3
a8a8abac
9c9ba3a0
a4a59c9d
9d9cb9b6
82818684
9a998b8d
aeb0aeac
9c9fa9ab
908f9697
73778783
504f5757
65624a4b
8785787c
61647878
57575657
65666160
7e7e706f
9fa0928f
a0a3a3a2
9b9a9d9d
98949b98
94919293
9895908f
9b9eb9b7
7e7f8385
9a9b8a8e
adacadad
9b9da9ac
9390999a
74768787
4e51565a
6566484c
83867979
61627b7a
55575753
67655f5f
7b7d6c6c
a29e8f90
a4a4a2a0
9a9a9e9f
97989b9b
92939696
97979090
b7b4cbcb
92909d9f
a2a3989a
81807f80
6b6f7170
6c6c706c
50515e5e
6e6d5353
98968583
99999a9e
7a79918e
6d6f6d6e
74777573
82837978
928e8c8b
8d8a888a
8c898c8c
87848b89
88888686
89878586
b5b5cdca
9192a19d
a2a49a97
82827e80
6b6c7271
7070706f
5251615d
6d6a5653
95988583
98999c9d
797a908d
706d6f6c
76767374
83817776
91928c8b
8e8d898a
8d898a8e
84858787
8a8b8688
8a868383
b6b9c8c7
8f8ea5a3
9c9c9393
6e6e6968
72707371
5f63686b
42434d4d
696d4f50
908f7f7f
adb0918f
8b8ca5a4
79787e7e
7c7c7d7c
898a807d
8b8a8c8c
8282807d
88888988
7b7c8286
82807d7c
7b7a7b79
b5b9c7c6
9090a2a6
9a9a9594
6e6d6868
6e727073
615f686b
43444c4e
6d6c4e51
918e8083
adad9091
8e8ca6a4
7b787d7d
7d7c7c7c
8c8a7f81
8a8b8b8e
83817d7d
89878787
7e7b8382
80817d79
7a7a7979
9b9dadad
797a9092
85848281
67676668
6d6d7272
4f526161
48474142
77795c5b
8d8e8787
b3b38484
9492aaa8
78798383
78747575
86887777
84808887
84847a7d
90909293
7a7a8989
7175706f
6a6a6d6c
9f9baaaa
7b7a908f
85848182
69686869
6d6a7271
51525f60
47464242
78795c5c
8d8b878b
b3b58381
9293aaa7
7a7b8383
78777476
88867a78
82848586
85837979
9094928f
787a8688
74737071
6a6a6d6c
7e7e8c88
69697773
6b6e6c70
6b6a7575
5e5e6d69
44434b4f
5b5a4c4c
86847573
87888c8c
a9a57478
9894a0a0
7f7f8a8d
6f6e7777
77776a6b
81807d7c
8f8f7d81
a09c9b9a
777b928e
5e606968
5b5b595a
7b7b8a8a
67667775
6e6b6f6e
6c6d7575
5c606b69
43454f4f
5c5d4c4d
88887476
88858e8d
a5a77576
9697a3a1
81838c8b
6f6e7878
7b7b6d6e
7f817c7b
8f8d7d7e
a09c9a9c
7a778e91
62606569
5b5e5759
6d6c7674
6766676a
67636d69
65697474
4b4e5a58
514d4346
7a796466
94948c8a
7b788b8c
8f8f6768
99999491
9a96a09e
77778487
75786e6e
908d817f
a1a39395
a2a0a8a6
7275908d
50525d5f
55554c4c
6d697372
65686969
63636d6d
68677272
4a4a5859
514e4745
797b6562
92928e8d
7a7b8d8d
8b8d6565
9c9d9391
9797a0a1
73768885
79756e6c
8e8e8181
a0a19694
a2a0a7a7
7472908f
4f515b5c
53534c4e
61646763
6f706969
66667074
53536769
41434042
6d6d5353
93927d7e
96989d9a
67688080
726e5756
9ca08387
afabadad
86879e9b
75767676
96967c7e
aaad9fa1
9598a5a5
61657b7e
54525855
68665956
61646466
70706869
69687174
55536a66
40414344
6d695253
93937e81
97959c9d
68698480
6e725859
9c9c8583
adadafae
85859e9a
74777574
93957c7c
adab9da1
9897a7a6
63657c7e
50515658
67685555
6b6b6b6b
7a7a7272
64627672
5a585656
7a796866
9596888b
9d9d9ea2
7876908f
53505d5e
65645656
9d9b7f80
aeb2afaf
9d9da7a5
9090908f
a7aa9497
b7b6b3b2
8d8da6a5
60617674
67655e5c
83847372
6b6a6968
7a7a7373
65617374
575a5356
7c7d6965
99988888
9e9c9fa2
78769090
50535c5e
67645355
9c9d8381
b1b2aeac
9e9da8a7
91909091
aaab9896
b7b3b0b1
8e90a5a8
60617272
67665f5b
86867070
65646965
72726e6d
4d4b6665
3f3e3d3d
6a665256
91917d7a
9f9e9f9b
6f708f90
504d5658
6e6f5b5c
8d8f8284
9d9d9694
a9aaa2a0
a29fa5a6
9f9e9899
adaba4a7
8a889fa0
67667072
81816c6e
a5a48f90
67676865
6e6f6d6c
4f4f6567
3f403e3e
6a675254
91917e7a
a0a09f9b
706e8e8f
4e4d5554
70705d5a
8e8f8682
9b9d9496
aaa8a1a2
9fa0a3a4
a19e989b
aca9a4a8
8786a2a2
68646f6f
81826c6e
a4a59392
6f717f7f
64646a67
3d395151
3b3f3033
6b6d5558
8b8b7d81
8d8a8d90
686a7878
6e6d6463
8a8e8485
7a7c8b8c
7879726f
a2a28b8a
b5b2afaf
a6a7a8a8
a8aaa5a8
9293a5a1
7b778481
85887b7d
aeab9997
73708080
60606869
3d3d5553
3f3b3030
6c6e5658
8a8a817d
8d8b8f8e
68687b78
6c6f6563
8a8a8584
7c7c8c8c
7576716f
a5a5878b
b2b5adaf
a4a6a9ac
a7a8a4a6
9695a2a5
7a7a8184
8585797a
aaab9797
a8acaeaf
a5a6b1ad
9c9ca7a6
8482918f
72737470
7173706f
44486365
2928302f
51513b3b
5d5b6161
55565457
787a716e
63647274
7e7e6765
babb9e9e
b0afc0c0
807f9697
88898082
aba89b9d
c3c1bbbc
aaacacab
a2a5afae
9d9ba7a5
8584918f
73717373
70736d71
45456364
282b302d
5153393a
5a5c6061
57595654
77787172
60607572
7c7e6465
b9b89e9d
afb0c1be
81829795
8b888180
a8aa9b9d
c1c4bcba
abaaafaf
9c9aaead
8c8c9797
86858789
73717775
7c7c6e70
69687877
53505558
6e705d5d
6b6b7175
4e51595b
68676063
676a7171
827f6e70
aeaf9b9c
a7abb6b7
88869695
97968c90
b0aea5a7
c2c0bcbe
aaadaead
9d9caeab
8e8d9797
8485878a
74757574
7c7a6e6e
676a7779
54525855
6d6f5f5d
6a687571
50515c5b
6b6b605f
6b6a7471
81806e70
b1ae9d9a
a7a9b6b7
88899292
95968e8d
afb0a5a4
c2c4bbbe
9d9c9f9d
8787999a
76777d7c
7b7e7b7a
71717071
8b8c7070
95929394
7b778584
79767774
6a6d7172
4c4c5c5f
54545253
68676464
85847575
a7a5969a
9e9ca3a3
8f8b9290
9c9c9799
a7a7a2a4
bebdb5b4
9b9e9b9f
87859696
79787b7c
7b7d7a7c
6e6e7370
8c897273
93949795
777b8385
76767478
6c6a7374
4b4e5e5c
52534f52
67676465
86857776
a3a69a99
9c9ba3a6
8b8c9192
9b9c9b98
a7a8a4a1
c0bfb7b4
8c8c8784
76758586
686a6a6c
73747071
6d716f6d
97997977
adb0abaa
88879e9e
696c7774
61616464
44465856
34343c3c
585a4a4a
7d7f6d6d
8a8b888c
85828989
90908483
9d9ba19f
9d9d979b
bcbda9aa
8a8d8783
77758485
6966686c
75757171
70706c6f
9797777a
aeafadab
89889f9d
696b7473
62606364
42445958
3535393b
595b4647
7f7f6f6b
8d8c8a88
84858a8a
8f928786
9c9aa09f
999d9997
bebdacad
73736e6d
6c6c7272
65656664
73746f6e
7270716f
999d7e7d
b3b1aeae
80809c9b
56576663
52545251
37384b4d
26262b2b
48473034
75745f5f
7c7c7f7e
71757472
91918081
95959c9d
88898889
b4b39a9a
73726a6d
6c6c7272
67646563
7275706f
6f727272
9c9a7e7f
b3b0b0b1
7f809a9c
58546663
51505351
39364b4f
22222929
4a473434
75745d5c
7b7a7b7b
72747272
91907d7e
96929e9b
88888b89
b6b69d9c
62655b5c
6b6c686c
7370706d
7d7e7777
70717a7b
73736e6d
989a8485
9d9ca09f
7f7e8e8d
75757977
676a6d6e
2c286260
44453537
6f6e5653
7a777878
6e6d6e72
88857776
87859291
7c7c807f
a8a68f8f
63625c5a
6b6c6c68
71706e6f
7b7d797a
70717878
7374706f
9a978487
9e9d9f9f
807d908f
72757978
6a696d70
2c2a615e
45433334
6f6e5653
77797b7a
6c6f7271
84847676
88888e8f
7f7d7d7e
a6a98e91
5e5d5355
72726865
84857c80
8d8b8a89
70727274
7b7b6f6f
aaa79093
acacb2b1
83849897
61616f6b
5a5a5d5f
484c5655
57545451
72755f5b
85838180
716d7978
767a7272
7e7e8184
79767d7c
95978788
5b5a5255
70716668
87877f7f
8d8d8d8d
72727475
787a6d6e
a8a79393
acacb5b1
82819899
65636c6d
5c5a5f5e
4b495553
54545054
74735d5e
83868180
6e6e797b
76797171
7e818485
78797a7e
94958488
57595456
6e6b5f5d
93968284
a3a2a2a0
75747876
7d7e7171
a2a59493
a7a7aeac
6f718b8c
4e525558
4b4c4c4e
74764649
72717e7c
89887572
9e9a9999
7c7e9292
76767273
8080827e
75768180
81827b7c
58575356
6b6e5d5e
95968183
a5a6a3a3
75717875
7f817573
a2a49492
a6a6aeab
72718b8d
4e525556
4a4d4d4d
78784645
72727b7b
85857372
9b9b9a97
7f7f9192
74747476
82807e82
78778382
7f807a7a
686a6a6a
6b696364
9c9b8285
aeacaaab
76747376
77746f71
8d8b7c80
a6a49c9d
9496a3a0
75748584
62626d6a
9c9c5d5e
97949ea0
9d9e9392
aaacabab
9090a0a1
84808483
87858785
76758483
716e7375
696a6b6e
6b6d6364
999b8384
b0adada9
76737476
75746f72
8e8b7d7c
a4a49d9b
9898a1a3
75788483
6565696d
9b9d5e60
9494a29e
9e9d9092
a9a9aba9
8d8e9ea2
81838585
86888788
79778482
6f707375
7b7a8588
65646568
94947779
afaea9ab
76747171
73717172
8a8e7a7b
acad9fa0
a2a3aead
7a778e8f
5c5e6468
a9a75b58
a0a3aaab
9b9d9898
a0a0a2a4
96959c9a
96939494
8a898c8c
72738180
66666a6b
7d7b8889
66666865
94957a7b
b2afadad
72737071
73727171
8e8a7c79
adaa9fa0
a19fabaa
77778e8f
5d5f6665
a6aa5b58
a2a2a9ad
9d9b9798
a0a0a4a3
97969e9d
92939493
888a8e90
74718383
67676a69
9a9aa8a5
6f737e7a
8e8f7b7b
a0a09f9d
777a787a
797a7777
93918386
a3a29e9f
8e909ea0
5f627877
49484d51
afaf4946
aba8b0ae
8f8f999c
888a8d8a
98968c8e
a1a49a9a
8f909995
75737f80
73707272
9a98a7a7
73727b7b
918d7a7c
9c9e9c9e
787b7679
78787877
92928386
a6a59e9f
8e90a09f
63607878
494c504e
aeaf4a49
a9a9afb0
918f9b99
888a8a8a
95978e8b
a3a49e9c
92919999
75778180
70707371
b8b7b9ba
91919e9d
93948e8c
8e8b9596
85888c8c
69697e7f
6a675759
8c8e827f
63657f7d
4e4d5252
6f6f5c5a
9fa08c88
9c9ca5a4
79768b88
68676c6c
807c6e70
95958688
989a9091
8e8c9291
8a8b8e8a
b8b5b7b6
9193a09d
93918f8c
8e8f9593
87868a8a
6a677c7e
6a695957
8d8b8182
64657e7c
4f4e4f51
716f5a5c
a3a28a8a
9e9ca5a3
79798a87
6a6a6a6d
7c80716e
95928887
9c998f8f
8f8c9191
8c8c8c8b
