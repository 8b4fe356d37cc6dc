a5c30114
80140cc2
00004000
40000000
bc000000
7f000000
00000000
7acd4000
fe800280
0fa01b58
a46a8260
747eb474
e0923888
caa6789c
1cba8cb0
96ced2c4
84e278d8
c0f6eeec
6be82e60
00000000
00000000
75747276
88877b7f
5a5e7b7b
64654e4b
93967c7e
9da19a9c
696c9391
75796563
95939592
73747471
a0a0787b
b1afa8a8
aeafacab
9a9ea4a6
90929796
89879490
6c6c8385
47465a5d
31323734
55583636
75747376
85877e7f
5b5a7b7a
62644b4c
96957b7c
a19f9d99
6a6a9091
79756364
96959294
75727572
a0a07778
b1b1a6a8
afadacae
9d9ba7a6
94949797
8b879494
6d6f8282
4748595a
33313537
57573536
63606e6b
7473716f
4b486867
5e5f3f41
8e8f7977
a2a49797
706f9696
71746164
94959292
696a7375
85856a67
98978d8d
a2a19997
97949e9c
86878b8f
8f8c8c8d
908f999b
6e6e8785
41444d50
59593c3e
5f606c6d
7676716e
484b6767
5c5d3e41
8e8d7575
a4a59494
70719695
74736262
96959390
6b697774
87876868
98968f90
9ea0979b
98959da0
87898e8e
8f8e908e
8e909a97
6c6f8684
41425151
5a5a3e3a
5c607170
706f6c6a
5b58726e
67655451
85847574
9f9f8686
7f819999
77756b6e
94909190
72728180
6b68726e
9c9e7a7c
b6b8b1ad
9899afb3
61627679
67685857
99988c8a
7a798e8d
52525959
61604145
5f5f6d71
72706b68
5b5c6f6e
66645152
82837275
9c9d8886
7f809998
79776c6a
91908d8e
6f717e80
67677072
9d9d797c
b9b9adad
999bb0b1
62617677
68675655
999a888c
7a788e8b
52525759
605e4244
4e505f5e
605e5554
3f3f3330
5d5b494d
8f8d7977
82808f90
6d6d787b
7d7d7a78
82828484
84838485
777a8a8b
9291797c
babba9ac
9fa2b7b7
67677e7c
60625452
91938281
8e8e999a
5858686a
57564644
4e4c5e62
5f5e5557
3f3e3033
5b5f4b4d
8d8d787b
7f7f8d91
7071777b
7b7d787b
82838285
82858486
79768787
92917a7b
bbbaada9
a29fb7b6
6865807d
62625655
93938381
8b8e9799
57556c6a
56544546
41414648
59594b4a
49494240
55564d50
6f6d6160
7f807c7a
84848586
9a989495
68696e6f
82867b7a
85859f9e
8c8e7e81
a7aaa4a3
9fa1a7a5
72718c8c
595a5652
8e8a7b78
7e7a8d89
5252625f
46494244
41414846
595b4847
4848403f
5556504e
71716363
807e7b7b
87868487
96969396
6969726e
83857a79
89859c9d
8e8c7d7d
aaaba3a3
a19fa6a3
716f8c8c
585b5255
8d8c7878
7b7d898c
53525f63
46464443
34332f2d
4f524141
5b5d6064
54545558
5d5b5555
78787170
9a988e8f
aeaeafaf
52515758
83836866
9696aba9
94949090
8f8d9898
97968b87
7e7b9999
5a5e585b
8e8e7778
8a8b9796
60627776
44455553
3432302d
4f503d3f
5c5a6464
54545757
5c5d5756
7c797170
9b978c8d
afafaeb0
53535958
81856766
9a9aaaa9
90908e8f
8d919795
97978987
7c7e999b
5c5d5c5a
8e8c7a79
8c8a9598
6162797a
43435453
3d3e2f30
53534848
72707a78
5e5c6666
53545956
706e6564
9d9d8a88
a5a6b1b1
595b6a68
82826466
9fa1a8ab
95989899
807e9291
8c8b7778
85849898
6d6d6a6a
8d8f8483
787b7d7f
7a797e7d
51526e6e
3b3a3232
53534946
70727777
5a5c6767
57535557
6f6f6263
9f9f8988
a4a6b4b3
5a5d6a69
7e826566
9e9eaaa9
96979b9b
80829294
8a887578
85819598
6b6d686b
8e8f8284
787b7d81
787b8081
51506f70
4b4b3e40
54504c4e
807f8e8f
6968726f
625f6767
6b6b6b6b
97968285
8f8b9fa0
77788a86
7b7d706d
9497938f
999c9699
86869796
7f817a7c
7d7c8886
85827b77
8e8c8b8a
85857f7e
9e9e9b9c
68678d8e
484a413e
54534e4f
8181908f
66697071
61616769
6f6b6c6b
94978185
8b8c9f9e
79768688
7c7d6d6d
95949191
9b9d979a
8a8a9595
7f827c7a
7c7d8787
8583787b
8e8f888b
85887d80
9b9b9d9c
676a8c8e
5e5e6461
59565555
938fa1a1
6a697876
6b6c716e
66676b6a
7e7d7576
6c6d7c7e
90909fa2
797a7c7c
8b8c7476
a09d9793
9e9ea1a2
80818a8b
73717475
8b887b7c
85848482
8d8c7e7f
a5a69ea0
6d6d8c8e
5e5e6164
55575559
9390a09f
676a7977
6c6c716e
67686a68
80807375
706e7d7b
8f91a1a2
76767f7c
8d897474
9c9d9395
9b9aa4a2
807e8c8c
71737876
8a8a7f7c
84858385
898b7f7d
a6a69f9e
706c908e
78797878
62646769
57555958
63635453
87896d6b
b3b59397
9e9cafae
97968a8c
a4a7a4a4
85868d8e
8f907774
98989895
a0a1a09e
76778c8b
6c6f6a69
80807978
6f6f6e71
b2b69b9c
afb0bdbd
6c698b8c
79767878
60626968
58565858
62645457
88896d6d
b7b39595
9e9eacad
97938d8b
a3a4a8a5
82859191
91907575
999a9597
9fa0a2a1
777a8b8a
6f6c6d6c
83817778
6f6c716d
b4b39e9b
b0aebabb
6a6a888b
8d8d8f90
6f717877
6b676767
69696060
7f7d6a69
a4a38e8e
84869a9a
82837371
afada1a1
999ba2a0
99999395
7f7f8f8d
93927c7f
928e9ca0
57556666
82836364
9c9b8e8f
c9c8b2b2
adafc3c4
6a698989
8a8b928f
6d6f7676
67676764
6b69625f
807f6869
a3a78e8b
84869799
85817171
aeaea19e
9c99a2a2
9c9c9192
8081918f
928f7f7b
908f9d9f
56586567
83846664
99998f8d
c9c9b2b0
adafc7c6
6a698787
a0a1a09e
71728a8b
6d6e6667
6b6e6a6b
73726465
8585787b
6a687677
77766264
a2a28e8f
9f9d9e9f
9c999493
77788a8b
83837070
908f928f
73757377
8b89807c
a09d8f8d
d7d9c0c0
bebdd9db
797ba09d
9f9fa19e
74718b8d
6d716666
6c6b6c6a
70736161
83877c78
69697375
79796663
a6a58c90
a0a0a2a0
999c9292
7b7a8a88
80827271
8c8c9093
73777774
8b8d7e80
9da18d8e
dad8c0c2
bdbed7da
7c7d9c9e
68696364
7f7c6c6a
a1a29e9c
82849699
76757a7b
72727d7b
6e6e6f6f
87877f7d
9a969291
a09e9695
adaaa1a1
84859596
72746f71
878a7d7d
9ea19f9b
6e719c9e
3f435f5c
55525151
625e6463
5a5a5b5d
69686667
807f696c
a5a29e9a
84829597
76767d7b
70717d7d
6f6c6e6f
8a877e7c
99999091
a09e9693
ababa19f
84869394
75756e70
86877979
9d9d9d9d
71719e9c
41425b5c
55545250
5f606365
59595c5a
797d7474
8d8d8181
a6a9a7a5
9698aaaa
7372898b
69696b6d
6361686b
6b676467
83817776
89888285
92938686
63627b7f
46464142
88886766
8c8da09f
484b7572
49494647
65686561
5c596e6f
5e5e5a5b
7a7c7274
8c898381
a8aaa6a8
9997a9aa
7272898b
66676d6e
6163696b
6a6b6364
81837878
898b8684
93918687
60607f7b
47444140
88896467
8d8fa09f
4b487472
4546474a
67666162
5a596d6e
60615958
86897b79
85818b89
8f939894
90929c99
7e7e898a
6c6d6e71
61606667
61626060
71716a68
70717878
c1c2bbbd
c5c7c3c3
c3c4c7c3
b3b4b6b6
b8b9b5b7
9e9ab2b5
696a8081
6f6e706e
504d6667
635f5552
87857a7d
8385898d
93929594
8f919b9b
7d7b8a8c
6c6a716e
625e6363
63606462
74716869
736f7579
c2c1bcbe
c8c7c4c4
c4c3c7c5
b3b4b7b9
b7b6b3b3
9a9ab4b1
69697f7e
6d6d6d6f
50506766
61635255
87897475
85828f8d
a19d8f91
91919f9d
7b7d8380
7a7c7878
71727574
75736f6d
64606c68
4e4d5e60
b3b3b9b7
b1b3aeae
babbb5b8
aeadb6b6
a6a9a9ab
8e8ca3a6
6f717776
888c898b
65647d7b
6e716a6d
88867777
81828e8f
9fa08e90
95919e9e
7a7c8082
787b7678
72717574
7375716e
60606a68
50505d5c
b1b1b9b8
b2b2afb0
babcb4b6
afadb5b2
aaa7acab
8c8da5a4
6f6f7375
898c898c
64647a7b
6e706b69
6c6d615e
7a7a7478
a9a99c9a
a2a5a6a7
8b8a9596
6f6e7776
6b686a68
63646565
64626d6c
58566663
a1a2a8a7
a4a29ea1
b6b6a9a7
9a97a4a4
85838d8b
7c7a8482
87857c7d
8a8d9091
74748280
75757c7c
6b6b5f5f
7b7c7774
a6a89d99
a6a3a7a8
87889496
6d6d7578
6768696a
65626869
64656b6a
56566666
a2a2a5a5
a3a6a19d
b3b4aaa7
9b9aa2a6
84848a8d
7d7c8183
86857b7b
8a8a8d8d
74777f7e
7778797a
4c4d4a49
77766060
9496908f
97989597
8a8b9291
73727f7e
68656c6c
60616461
6d6c7375
6b697171
8d8d8a8e
93959292
9a9c9799
79778c89
5b5d6060
77746263
9c9a8b87
88878887
87888286
787c8687
4c4f4a4c
7a785e5d
94938f8d
9a999595
8a8c8f90
74747e7b
67696b6c
63606063
706f7375
6b677071
8c8e8e8e
9396938f
9b9b9597
75758a8b
5a596464
77746462
9d9a8a8a
86878988
86878283
7a7a8487
47474341
84835a5d
90908b8c
918e8e8c
91908f8f
81828d8f
68687975
6e6e686a
93929090
86888a8b
7e7f7c7a
767a7d7b
78767777
5e606f6f
464a4949
78785859
9b9e9192
7e7d7779
8c8c8386
797a8283
47434342
86845d5c
8d8d8d8b
90908c8c
918e8f8f
837f8d8d
6c6b7877
6d6c666a
94939091
86868c8b
7f7e797d
78787b7f
75777575
5d5c6d6f
4a474949
77755b5b
9a9c9291
7d7f7977
8b8b8486
7d7c8385
4f4c4848
86876161
8b8b8886
85818888
84838282
85889091
70727e7c
80817576
aba9b2b2
89889291
6b6a6c68
55576261
5754504f
59595a59
52535153
7d7b6666
8c898d8c
7b7c6f6e
93918d8a
73737f7f
4b4c4c4b
87895d5d
8d8c8688
84818989
87867e80
85898d90
73747f7d
817f7377
ababb1b5
8c8b9493
696c6a69
53555f60
53545151
5a5b5c58
53545454
7b7f6464
8d8c8c8a
797c6f6f
95918e8d
75718180
5656514d
8f906d6c
92938786
8083908e
82827f7e
928f928f
88878b87
9594908d
adacc2c2
83828d8c
605e6261
42445455
46443d3b
5e5e5452
70706666
7e807776
7b7c8181
87877574
9b9b9e9c
77778c8a
55594f50
91926c6a
94918688
7f828c8e
85837d7f
8e909091
88878b87
95928c90
aaabc5c2
7f81898a
60606461
46465653
44443e3b
605f5254
6e706766
7e7f7574
7e7e8280
898a7877
9e9a9c9b
78748a8c
5e605553
9293777b
a4a3a1a0
9b9ba6a5
8d919195
94959092
91908686
c9c7a3a1
aaa9cdcb
71748382
69696869
4e516060
49494443
66695855
82827a77
7a7e7e7d
7b7a7375
8e917f7f
9e9a9fa0
6b6d898b
5e5f5754
928f777a
a3a1a1a1
9b99a5a8
908f9393
95989291
8f8e8587
cacba2a0
a6a7cccd
71718483
68696a69
4e4d6162
4a4a4543
68685456
85847877
7c7e7b7b
787b7474
8e918080
9c9c9ea0
6f6d898b
6967605d
93938788
a29fa19f
a7aab6b5
8a8a9f9d
7e7b8788
69696265
bcbe8888
a7a7c8c6
71727f83
8b888383
93938e8f
a9a7a0a2
79789899
61636666
81847471
807d8585
81857b7a
898a8c8f
67688083
69665f61
93928985
a19fa09e
aaabb6b7
8b8c9fa1
7d7e8787
69696363
bebc8789
a4a5c7c5
6e708280
88898184
9491928e
a6a8a4a4
7878979a
62626463
85837371
807e8582
83817c7e
878b8e8b
69688383
7473736f
8e918c8c
a09f9999
b2b4bcbd
8685a0a1
7a7a8283
57575d59
a7aa7374
b3b1bbbe
7c7e9794
7e7f797b
a09e8a88
c1bfb6b7
9392adac
68687676
706d6a67
65666e70
68686264
88897e7c
78768e8d
72737173
8f8f8e8d
9f9e969a
b4b4bdba
8585a2a4
7a798382
58595c5a
a9a87370
b1b0bfbb
7c7c9595
7d7e7d79
9e9f8b89
c1bdb6b4
9090adae
686a7575
6d6e686a
66666e6d
66666263
8c8a7d7f
7577908c
a5c30114
40040c42
00004000
40000000
26001000
c0000000
00000000
b88d4000
fe800280
0fa01b58
266a7260
1c7eb074
2e922288
0aa6429c
7abaaab0
0eceecc4
12e210d8
f2f6eaec
263b3660
00000000
00000000
73767376
81837d80
5a577372
6a685354
96958384
9c9d9a9a
6a6a8889
807d6767
8d8c9495
73737475
a3a48383
aeb0a8a9
acaab0ad
9b9ba4a5
92919394
86888e8e
6869807f
41445457
31323432
5a573f3d
77777476
81847e7d
56577470
6a6a5254
93938183
9e9c9a9a
68698886
8080686b
8d8d9395
73737271
a3a08185
afaeaba9
abaaafaf
9a99a3a3
92939493
88878f8f
67677d80
42425456
34333436
58593c3f
67646969
7072706f
45496060
62664846
91937e7d
9fa2999a
706c8f8e
7d796565
8d8b9491
6b687372
898a6e70
94969091
9da19b9c
92929e9d
87878a8b
8f918e8b
8d8c9796
67687e7d
423e4b4c
63614242
67636867
70706f72
45485e61
64624948
91907b7f
a0a09998
6e6f8f8f
7d7a6668
8f8c9190
6a677170
8a886e6e
96969190
9e9e989a
93969b9e
8a8b8d8c
918f8d8b
8f8c9897
64667e7e
41414b4d
635f4344
6363686c
6e716e6b
5858696a
67675856
82857576
9d9d8b8e
7a789090
7b7c6f71
8e8c9190
716e7b7b
6c686d6d
9e9c8385
99999998
84859595
8a877a7a
76748785
88887a78
73708889
4b4b5555
67694a48
6362686a
716e6a6d
56596a6c
676b5957
82847677
9f9c8c8f
797a9490
7c7e6e6d
8f8c9092
71707a79
6c6a6b6d
9e9c8485
989a9797
86859795
89877c7c
75768786
8685797a
74748786
4b4e5855
6868484b
50525d5a
6464595a
41423332
6a6c4f50
69677373
56595f5e
67685557
9394797a
83828684
83858483
77758585
8b887c7e
9c9b9595
91909e9c
7f7d8482
787b7b7a
87878488
82859793
51546864
5c5f494a
52515a5d
61645a5a
40433434
68694c4f
676a7275
56575d5c
66665756
9694777b
84868583
84858385
75788484
878a7e7f
9c999495
8f909b9e
7f818380
7b7b7b7a
88888584
81819797
54536765
5f604a47
43454647
64614f4f
4d4b4543
7f7f5352
74708283
66676969
696a6662
8f8e7978
6d6d6e6e
8b8c7b7c
8684989a
83847c7b
999b9192
9c999fa1
76778886
79786e6f
787b8587
75758888
4e4c5d5f
4d4c4443
44434949
62614e4c
4e4c4445
7d7d5153
72718483
6665666a
6c6a6264
8e8c7675
6c6f6d6e
898a7e7c
85839797
84837d7a
9d9c9292
9898a2a2
78758684
78797070
7a7a8687
74758a87
4b4d5b5f
4d4e4546
3738312e
575b4245
575b5f60
95955556
76779293
6f706a6b
6b6a6d6c
7e7c7070
55585659
8e8f6c6f
9396a8a7
90908988
8f8b9492
989a8f92
73738f8c
6d6f6266
7e808384
84849596
5e5f7175
48455253
39363231
5a5b4245
5a576062
96955958
75789090
6d6e6c6b
6b676d6a
7e7d6e6e
54555557
8d8c6b6c
9693a5a4
8d8e8b88
8e8b9595
98978f8f
76728b8d
6c6e6566
82808080
83859496
5e5e7275
47485252
3e3e3633
5c5c494b
6a6d7a76
595a6162
56595657
75776767
a6a68d90
a0a2aeb2
5d5d6367
898a6a6b
9d9ea6a9
9a989798
7d7a8f8c
908f797b
7c789394
71726967
8f8f8787
7c7c7d7f
7878807f
4f4e6766
3f3d3332
5d5d4d49
6d6b7a79
575a6161
57595559
76766664
a5a68c8d
a0a1b2ae
5d5e6764
8a896d6a
9d9fa5a6
999a9899
7b7e8d8d
8f907b7a
787c9194
6f716869
9291898a
787a7b7c
78767c7e
4e4f6967
484c4340
52564d51
7a798e8d
67676f70
62656568
7175686c
9e9d8586
87869c9e
72768483
7f836f70
98969093
9b9f9996
85869493
84837c7c
78788485
8685797a
95918b8c
8d8b8082
97989d9c
5f5f8686
484b4140
53565050
777b8e8d
6765706e
62616769
74736a6b
9a9b8988
868a9a9e
74748485
80817072
99999094
9e9e9899
86829694
84857c7e
78788485
8486797a
94948d8b
8a8c827f
999a9c9e
63628683
5e5a6263
55565959
8a8da1a1
68657071
6c6c6e6e
6b6b6868
84817677
696a787a
8e8d9b9d
7d7b7c79
8d8e7b7a
9fa39597
9999a1a2
7f7c8b88
74737576
8a8a8381
89898483
92917f81
9d9ea0a1
67688685
5b5d6360
54575559
8d8c9e9f
68677370
6a6b6c6e
6d6c6666
83837976
686a7a77
8e8c9b9c
7f7f7c7b
8c8f7b7c
9fa19796
9899a0a2
7e7e8887
74727674
8d8a8281
88878482
908f837f
9d9ea0a2
66658486
72737979
5e5e6769
58585958
66645a5b
8a8a7675
b1b39d9c
999baaa9
999b8b8d
a0a0a8a6
87838c8b
96937d7f
9d9c9598
9c9ca19f
75748689
6e6e686b
8385797b
70716e6c
b5b5a1a3
a3a7b7b7
64688283
7573797a
62616966
5854585b
67645b58
8a8a7576
b1b29e9c
9797aaa9
9c998d8c
a2a2a6a4
85858b8c
93968080
999c9897
9a9aa2a1
72758586
716f6868
83817a7b
706d6d6f
b7b8a2a5
a3a7baba
68688381
86878d8e
6d6c7474
67656764
6a6c6266
84826e6d
a3a29491
7e819392
898b7576
aeada5a3
96969e9f
9a969696
817d8d8a
97948383
8787999a
5a5d6464
86856c6c
a1a39493
c5c6b4b4
a6a4bebe
68658180
87859090
6c6a7778
65686868
696c6563
84807070
a39f9091
82809494
8b887879
adaaa4a4
9897a19f
98989496
807e8d8c
94958483
85839b9c
5c596263
84876d6e
9fa09391
c5c6b4b8
a5a8c2c2
69658283
9999a0a0
71708487
6d70676b
6a6b6a6c
72736767
7f827c7d
69697072
7d7b6967
a3a29494
9e9d9e9f
95959793
77768587
86877473
86869191
78777475
8a8c837f
a7a79291
d9d8c9c8
b4b8d1d0
7a779597
9a99a0a0
6e708584
6f6e696a
6a6b696a
75736667
81827a7a
68677373
7f7f676a
a4a39595
9c9da19e
98969594
76778684
85847473
87878f93
79757477
8a8a8282
a9aa9093
dad7c8c8
b8b7d0d1
77789696
68676668
88846e70
a19f9c9d
82829494
7a78797b
70717976
72736f6d
8a8d827f
97979092
9e9f9895
a5a7a5a2
7f81918f
73776f72
8b8d7e7d
9fa19d9e
6d6d9392
45475856
5a585150
5e5f6563
5a5a5d59
68676464
8888706f
a29f9d9d
807e9193
77767b7a
71727a78
74726d6f
8a8d8182
98969192
9f9f9597
a8a8a4a3
82819393
75777272
8e8d7c7e
9f9d9c9f
6c6a9293
46475458
56585153
61606162
5d5c5c5a
7b7d7675
94948383
a8a6a7a9
9495a4a6
73718686
6766696b
6263676a
6b6e6466
85847c7a
86868586
8c8a8989
5a5a7477
4e4f4441
908f6f70
88869a9e
46476869
4c4f4649
68666464
595c6668
62645c59
7b7c7473
94928286
a8a6a5a8
9393a2a5
74718783
68686b6b
63636a69
6d6b6567
82817a7c
87878684
8d8d8a88
5a587876
4d4b4541
8e906c6f
86849a9a
464a6668
4f504847
6a666263
58596968
66625c58
878a7c7d
8a8a8988
96939693
9092989b
787a8886
6b6b706f
615f6664
61646262
74736c6d
6b6f7778
c2bfbcbd
c5c5c3c5
c0c0c5c6
b1b2b3b6
b9b8b8b8
9595b0b1
6a667978
6d6c6d71
4e4d6061
6b685757
888a7d7c
8986888a
93929393
92909b98
797b8987
686a6f6f
63626565
64646460
76766a6a
6d6e7477
bfc1c0bf
c8c4c2c1
c3bfc3c7
b0b2b6b3
b9b7b6b8
9898b2b2
66667676
6c6b6e70
4e4e6262
6a685957
87897c7a
87888b8c
9f9f9495
8c8e9b9e
7b79827f
7e7d7879
6f6f7372
77766c6e
615f6866
4c4a5b5a
b3b2b8ba
b5b3b0b1
bcbcb9b9
b0aeb1b1
a7a6aaad
84849f9c
7071706f
8685898c
68657478
74776a6a
86897979
8485898a
a1a19797
908d9b9c
7b788082
7d7f7578
6e6f7371
78776c6f
60616666
4c4c5c5b
b3b2b8b8
b2b4b2b0
bfbfbab6
afadb1b2
a9a5acab
87859f9c
71726e71
89878b8c
65677476
74786b6a
6e6d6062
7f7e7577
a6a9a0a2
a3a0a8ab
84829492
6b6e7272
6b6a6867
63666666
6366696a
54526160
9c9fa8a7
a7a59fa3
afb2adaa
9696a0a0
84828787
7b7b8182
8a8b7d7b
898b8c8c
74787f7f
79777979
706e6262
7d7e7976
a9a9a0a0
9fa3aba8
83849292
6b6f7172
6869676a
62626666
6362696a
51536361
9c9ba7a8
a5a6a0a3
b0afa9aa
9895a29f
8583898b
7d7e8283
898c7c7e
878a908d
77747d7f
76777777
50534c49
7d7d6363
95939493
94979697
88888d8d
71727a7b
67686d6c
5f5f605f
6e6e7372
65656d70
8d8b8d8f
96929294
96989a9a
73708485
5b5c5e5a
787a6966
9f9e8c8f
86878a87
85868484
7a7b8385
5150494a
7c806666
92949391
96959995
85858f8f
716e7d7a
64646a6d
5f625f5f
716d7471
66676e6e
8f8e8f8c
96959393
98959b98
72708386
5c5e5e5b
7b7c6866
a09e9090
85848788
87858687
777a8384
494c4342
88896768
9a998c8f
9a98a09f
8081898d
78787d7a
7476787c
6e6f7275
91919390
86858a8a
7e7c7c79
9a9b7e7c
a4a6a7a5
92939c9b
87868686
99968e8e
aaa8a4a5
81807979
8a8c8988
78798381
4d4b4444
888c6569
9d9d8c8c
99979d9d
7f7e8a8d
7a777d7c
73767a79
6f727571
92929193
83868d8c
7c7c7d7a
99987f7d
a7a7a6a7
91909f9f
86878684
99968e8c
a7a8a2a4
7e7e7a79
898b8689
787a837f
50524d4b
8a886a6a
a7a69596
a7a4a8a6
93939d9b
76748583
6b676e6d
6967686a
a7a3afb2
8a8c9093
67676b6c
afb06163
b9bcbabb
bfbdbabb
c1bdbdbc
b0b2b5b6
b0b2b1af
7f807170
8d908e90
72737e7e
51524c4d
89886768
a3a79898
a5a6a7a6
92939c9b
77788684
696a6c6f
66656769
a7a3b1b3
8d8a928f
6b6b6c69
b0ad6460
b9bbbab9
bcbcbdba
c1c1c0c0
b0b0b6b9
b2b0afaf
7d7f6f73
8e8f8d8c
7473807e
5c5f5351
92947676
95948b8d
96979396
8d8d9793
7c7b8585
6e6a7071
61626569
a6a6bfbd
83838889
605d6262
aeac605e
aaa7acab
adababab
b7b6b1b2
a5a6aead
9a969d9c
8f8b7c7b
99979b9b
77768786
5f5f5250
96967376
91938b8a
98969696
8d8e9494
7a7a8587
6c6a7471
62656768
a6a3bfc0
8583888a
5d5d6260
aeae605e
aaa7abad
aeaca9ab
b5b6b1b0
a4a3acad
96999d9d
8e8d7b7b
95979d9e
75788384
6866565a
95967e81
a2a3a1a0
969aa2a3
8e8f9194
91929193
92938789
ccc9abac
a0a0c1c3
7a78807e
68666b68
9b986d6c
96989899
9e9c9c99
a6a6a4a2
878b9795
73717b79
95968381
98979f9c
6a6a8583
67665859
97937f80
a3a6a3a0
9899a4a6
8e909092
92909493
93938789
c8caabaa
9da1c4c2
7a7b807d
65656c69
989b6d6b
99989998
9e9d9a9c
a3a3a3a4
87879494
7274787b
93948282
95999f9c
6c6a8183
6f6f615f
93938987
a4a69ea1
a5a8b0b0
898c9a99
78798586
72726463
c1bd9695
9e9ebcbe
76747e7c
8d8c8686
98949093
a2a1a2a3
7473918e
64666164
85827778
7d7d8382
86868080
87858a8c
62647a79
706e6261
96978788
a4a6a09e
a5a7b4b3
8d8d9b9a
77768884
73716462
c0bf9495
9e9bbcbd
73737d7c
8e8d8383
9795918f
a2a5a5a5
72718f92
65676561
82837675
7f808082
85887f7f
87898b8a
65627979
7d7a7074
92938e90
a3a39897
afafb9ba
86859d9d
7070807e
60615b5b
abae8180
adacb9b9
7e7c918f
7f837b7c
a3a49091
bdb9b8b7
8988a5a5
68687171
70716c6c
65626b6d
6c6a6462
8989807f
6e708787
7b797474
93929191
a3a39b9b
afadb9ba
87859c9d
716e7f82
5f605958
adae7d7d
aaabbabc
7f7e9191
83807a7c
a2a48f8e
b9bab6b8
8c89a8a6
6a6a7070
6d6e6b6b
66656d6b
6b6d6266
898d7e7f
6e708987
a5c30114
60be0c62
00004000
40000000
b8002000
d4000000
00000000
0dbd4000
fe800280
0fa01b58
e06a8460
407ef674
38923888
2ca6ec9c
faba0ab0
a8ced0c4
a0e2d0d8
16f6aaec
6cc43060
00000000
00000000
7c7b7575
7f7d8282
4e4f6566
77785f5d
9b9a8f8e
95969e9f
66677476
8f8b7274
7d7b9396
76777472
a6a39494
aeacaeae
a6a5afaf
97969f9f
93939493
8484898d
5f617273
3939494d
34353231
5f624c4e
7a797375
7c7c8583
51526465
77765f5f
99978f8c
96949d9c
66677676
8d8e7372
7a7a9395
76797473
a5a49496
acacadaf
a8a9acac
9597a09d
91949291
87888a8d
5e5e7273
3b374b4b
37343234
62614e4f
6b6b6366
6b6b7275
43404f50
6f715657
96968b8a
9c9ba1a2
68657d7d
8a8b7070
7f7e9492
68686e6d
8d8b817f
99999295
9c9d9d9c
8e8d9a9a
8e8a8a87
96968f8f
87899393
55577376
3c3f4743
6c6d5251
6b6b6364
696a7472
40435250
71725557
94948989
9a99a1a0
6766797a
8a8b706f
7d7d9494
6a696b6a
8f8f7f7e
99969395
9c9c9f9c
908e9896
8b8c878b
98968e8c
868a9493
55577472
3d3b4444
6c6d5455
65696061
6e71716f
55555f60
6f71605f
8786807e
999a9a98
6f728484
88877375
84819091
6c6d7373
7775696a
9e9a918e
999b9b99
7d7f908d
8d898382
706f7b7b
8d8e7c80
5f618080
48475154
73745b5b
67656461
72716e6e
54555f5e
7172625f
86867f80
98989997
71738485
88887373
82828f92
6f707376
75736868
9a9d908e
999d9799
7d7f908f
8d898381
6f737a7d
8d8b7f7f
605f7f7d
46455154
7576585a
52535352
6f6f5d5d
45463b3b
7876585a
625f6b6d
5957575a
6d6f5c5e
a1a28688
85838185
89888583
7a787d7c
91908386
9e9f9898
888a9897
80808182
807d7776
8c8b8989
7471908d
474b5a5c
6e6e5354
55525054
6b6f5e5a
4548383c
7474575b
5f5e6a6d
59585858
6e6d5f5f
a2a18785
83838184
8a8a8486
78797f7d
8e908683
a19f9898
8a889a97
807f8282
81817778
8c8a868a
75748d90
4a4b5b5b
6e6d5253
49464244
77735457
4f4d4748
8e8c5352
6e6b7978
64656567
6e716969
999b8380
7877696c
97978082
81818f91
8e907c7c
9f9f9896
91929da0
736f7f7c
7f807270
787c8585
69677e7f
48475656
5a574648
46494544
75745758
4e4d4748
908e5455
6f6d7a7a
67636565
70706667
979b8080
76786d6a
96968283
82848f91
8e8f7c7e
a09d9596
9290a09d
6f717f7d
80807071
797b8483
6a697f82
44445553
5b5a4646
3b3b3131
6e6e4c4a
58595c5f
9b9d5a57
6f6e8484
6c6c6c6b
6d6d6a6a
84817773
61615555
9fa17e7a
91909e9f
9597898c
90919093
94959296
69688382
75796367
83868281
7b7b8c8c
57566967
47494848
3d3a3334
6c6c4b4c
56575c5c
9f9f5859
706f8483
6a6b6b6a
6c6a6a69
85817476
62605455
a2a27c7c
92939e9e
96978d8d
8f909290
93959692
68688585
78776664
84828182
7e7c8f8f
58586765
4b494748
46473a3b
68695352
66687375
5956615d
5f615858
84846c6e
afb19796
9a98a9ab
6364605d
9b9e797c
9b9aa2a1
97989496
7c7c8787
94948484
706e8c88
7b796b6c
9d9a8c8a
7d7f787b
70747a7d
49455757
46433838
68685054
69667171
5758605d
5d5e585a
83826d6d
b0b19997
979aaaac
65645e5d
9e9c787c
9d9ca2a4
97959797
7c7a8586
93938383
70708b8a
7c7c6a6a
9a9c8b8c
7e7e7878
70747d7a
4546595b
4b4b4847
5a585253
75748384
67666b6d
68686463
7f7d6f70
a1a18f8f
817f9090
706e7d7d
8e8b7977
9a9b9395
9d9c989a
7c7c8e8b
85857d7f
78788281
88878181
9d9e8c8b
94958585
8f8f9d9b
50506f70
4e4f4849
5a57504f
74738786
69686b69
69666463
807e706d
a0a29092
817f9093
6f6f7b79
8a8b7a77
9b979295
9d9b9998
7c7f8a8b
85887d7f
77758382
8989827f
9d9d8b8c
98958284
8f8f9b9c
52537271
5859605f
56565655
7e819798
6a6b6e6e
6b6b6a6d
73726769
8280787b
6a69726f
81809595
83837779
95938585
a2a09b99
90919f9f
787a8583
79777071
86858687
908c8181
9a9a8989
9395a2a6
57557576
56575d61
54555958
7d7f9596
6b6e6e6b
6b6a6b6d
716f6a67
82827b7b
6669736f
83809796
85857b7b
93928587
a1a09a9c
92909fa1
7a788281
76767171
86888688
8e8c8080
9a9a8987
9592a3a5
56597876
6a6a7b7b
5c5a6562
55565758
6a6d5e5e
91907f81
b0adaeac
9190a4a4
a4a29391
9393a8a6
85868586
95979190
9f9f9a98
9193a19f
6a6a7f7e
77766c69
76758282
72746d6e
b9b8afae
9494b2b3
5a5c7573
6e6a7a7b
5c5e6566
57585658
6a6b5f61
93938183
adaeacaf
8e8ea4a4
a2a29194
9396a5a7
87868688
97989091
9c9f9899
9492a3a0
6a6c8080
73776b6c
7577827e
71736f6f
bbbaacb0
9394b0b4
5d597371
7f7b8e8b
65687073
64646869
6767676a
8b8b787c
9d9a9f9f
77788c8b
9699817e
a5a5abab
93949e9d
90909897
7e7d8381
999a8b8e
6e709395
63625a5c
898b787c
a9ad9a99
c7c7c2c2
9192b4b7
64627072
7f7c8d8e
68697173
64656868
696a6767
8a88797c
9c9b9e9e
7776888b
99978180
a3a7a9ab
94949b9e
92919997
7e7f8284
9c9a8b8d
6f729294
60625b5b
8c897979
acab9a97
c8c7c3c1
9594b5b5
6262726f
918ea0a1
6c687b7b
6a696c6b
67666b6c
7877706f
78778283
65646e6b
88887374
a09f9f9d
99969da0
8b8e9899
72757f7e
8b8e7f7c
7b7a8d8f
7c7e7477
8c8c8687
b9b89a9b
dad8d2d1
a6a4c3c3
75758284
8e8ea2a0
6c6b7779
6a6d6e6b
66656a6c
79796e70
797a8380
66646b6c
87877274
a2a29ca0
97999fa0
8b8e9996
73757b7d
8b8c7c7b
7c798d90
7a7e7576
8f8e8a89
bbb79d9d
dbdad5d3
a6a5c4c4
71758385
6a6c6868
97937977
989aa0a1
7e7e8689
7a7c797a
6e6e7273
7c796e6d
91918486
93959698
9ea29b9c
999aa7a8
74758b89
7b7b7274
98998484
9b9da09f
6362797b
4c4d4647
5f625355
5d5c6160
5c5b5c5b
6a686667
97947879
9b98a0a2
7e7e8886
7b7a7979
6f727171
79786d70
8e8f8785
93959798
9ea09f9f
9d99a8aa
74778a88
7b787371
98998587
9c9f9d9f
61637d7a
4c4c4949
5e615152
5c5e635f
5d5b5a5c
7f817779
9ea08b88
a7a8a8a7
8c8b9c9a
6f6e7a77
6b6b676b
63656464
75746968
84868181
878a8988
82848c8d
4b4b6966
5f5c4445
9b9c827f
787a9494
49485552
5e5c4848
6b6d6467
59595f5f
6b6e5f5c
7f7f7878
9ea18b8b
aaa8a6a8
8f8b9e9d
6d707978
6a686768
67646367
71746767
86837f81
89888889
80808e8c
4c496a66
5d5d4242
9c9c8180
79789190
49465154
5d5e4747
696b6565
585b5f5f
6e6e5f5f
8c8c8486
90948384
9b9b9292
8d8c9695
71718281
64676a6c
62626263
66666261
74746f71
67647273
bfbfbfc1
c5c5c4c3
bdbbc2c5
b3b6b3b1
b4b5b9ba
8783a2a2
66646a6b
676a6f6e
50515452
7a7b5c5f
888c8384
92928685
97979091
8d8d9596
75717f81
65686c6a
6462605f
68696361
78757171
64667270
c3c2bdbe
c5c5c5c6
bbbbc5c2
b4b6b3af
b3b5b8b7
8785a0a4
64676a6a
696b6d6d
54515453
797a605d
8d8a8183
8f8e8384
a2a19f9b
86869695
7a7a7c7b
7478777a
6c707171
7e7e7270
61606363
44455150
b0afb4b3
b6b3b4b0
b8b8bbbd
adaaafae
a6a5a7a9
7b799192
7575706f
7d818a8c
6b68686c
8281706d
8d8d8283
8d8e8387
a2a19b9e
86869894
777b7b7e
74767a77
6c706f71
7d7f7174
5e5f6562
45445450
b1afb7b4
b4b4b2b2
b4b6bab9
adaaadad
a2a6a9a7
777a908e
76746e6d
7e7e888a
69696969
82836e6f
72726768
8a897979
a6a8a5a5
9798a6a6
7c7d8d8b
6b6c6f6d
6a6a6669
65656163
64636767
48445959
a09f9fa3
a8a7a4a6
a9a8b0b3
908e9d9a
83828485
7a7b7c80
918e8382
85848f8d
77787a7a
7b7d7575
76726869
88877b7a
a7a6a5a9
9998a4a4
7e7a8c8c
68696f70
676a6967
65686264
66666767
46445d5d
9c9ca0a2
a7a6a2a6
a5a6b1b0
918d9c9b
85838283
7b7a7e7c
8e8e8485
82848f8c
78777a76
7d7c7978
595a4d4e
8a897270
93929496
92949b98
827f8b8c
6f6d7476
6565686a
62616060
6e71726e
5f5d6d6d
8c8c8e8e
94989595
8f8e9a99
6b6b797c
62615a5c
84837370
999a9596
87878585
83868787
78767e7b
5d5a4a4e
8c8a7174
93939394
94959999
7f838c89
6b6d7374
65656a6b
64636160
6e6e7270
5f5c6b6c
8f8d8c8e
97989391
8c8c999a
6b677a79
63615c5a
8583736f
9a9b9397
87848587
86858686
77747f7c
58564643
92957b7c
a1a29495
93909b9f
7e7d8487
787b7878
71747d79
6f6c6e6d
8d8d9393
7f7d8788
7b7c7b7e
a0a47f7e
a0a1a7a6
8e8e9596
888a8386
9d9f8f90
a5a7a4a7
83857e7a
87888a8a
75777e7b
57574744
95917b7b
9f9e9596
90939c9b
7d7c8585
7c7a7a7a
71717c7b
6d6e7070
8f8c9494
807f8788
7b7f7f7d
a4a18180
a09ea8a5
8d8a9598
87898786
9f9f9191
a6a4a6a8
84847b7e
84878a89
75777c7e
5c5d4c4d
8f8e7b7f
a6a9a39f
a3a2aaaa
8c8a9699
716e7c7a
67676b6a
6668696c
9997acad
8e8b8d8c
6465686a
bbba7374
b9bcbcba
bdbcbabe
bdbebfbd
b0b1b2b2
b2aeb1b3
86897675
84889391
6e727976
5b5b4c4f
90917b7f
a9a6a2a2
a5a3aaab
8b8c9898
71707c7c
67676d6c
66686c68
979aabab
8d8a8c8c
64626c68
bcbc7571
b9b9bcbb
bdbfbdbd
bdbcbebf
afb1b2b1
b1b2b2b2
87867976
87869093
6f707679
69665553
9b9b8a88
92939292
96949597
888b9191
79778181
6b6a6f6d
615e6465
9294b3b1
8c8a8483
56575e61
b1ae7170
a8a9aaa7
b1b0aeac
b3b2b4b2
a3a0a6a5
98999c9a
95998286
8f8c9d9e
72757c7c
67685355
9799868a
94929594
98989998
8b8b8f90
76788280
6c6a6f71
5f5d6366
9295b3b1
8c8e8381
59595f5e
aeb07072
a7a8a9aa
aeb2adaa
b2b4b6b5
a4a1a9a5
96979c9a
98968685
8e909b9e
76727b7a
74745d5d
9f9b8a89
a4a5a4a2
94949c9c
9393928e
8b8a9693
9d9c8f8f
cacbc0c1
8c8db1b0
86867875
61626769
9a9b7877
999a9795
a1a29c9e
9c9aa4a4
82828f8f
6f6f7074
9999898a
8f8f9b9b
67677677
71755c5e
9c9b8d8b
a5a7a3a1
93959b9e
92909291
888c9495
9e9d8d8d
cccdbebd
8a8cafaf
82867576
635f6766
999a7877
9c989797
a1a09b9f
9a9ca3a2
81828f8d
6f6e7473
9b9c8a8b
8f909b9e
64657776
7f7f6465
9d9b8e8d
b0afa09e
a3a2acac
898c908f
686a7e80
807f6767
c2c6b1b2
898baead
7e7d7676
8e90868a
9e9d9090
9e9da5a5
6b6b8282
6f6e6365
8582817e
7f7d817e
8b8b8080
81848a8c
595b6c6c
7d7e6767
9d9b8f91
afaf9fa0
a2a3abaa
8a8c908f
68688082
81836867
c4c6b1af
8a8aabab
807f7272
8d8d8688
9e9e8f91
9b9aa3a6
67678182
706f6465
83837f7e
7b7b8182
8c8b8284
82838c89
5c5c6c6c
868a7474
9594918f
b4b39c9a
a7a8b6b5
82848e8d
62607b7c
6c6a575b
b7b7989c
9a9ab4b4
7a7d8584
86867b7e
b0b09797
b1b0bcbd
7c7b9798
686a6d6c
6f6f6b6b
64626668
79796565
8b8b8789
5d5e7f7f
89897472
96988e8e
b2b49c9c
a6a8b5b6
86858f8c
61647a78
6d6d5957
b7b79c9a
9c9cb5b7
7a7b8482
87887f7c
b1b09799
b2b2bdbd
7b7b9a99
676a6c6d
71706f6b
63636865
76786865
8f8e8987
5e5d7d7f
a5c30114
d1480c02
00004000
40000000
bc000000
05008000
00000000
62064000
fe800280
0fa01b58
d06a6660
d87e0074
00922e88
0ca6b29c
4ebafab0
06cee0c4
b0e2c0d8
8ef610ec
4ab4cf60
00000000
00000000
66676163
6f6f7071
54535e5e
726e6361
86868180
999c979b
70718786
8a897273
81848f91
6d6d7473
72747171
80807675
94958b8d
89879491
80807a7e
99998988
908f9c9e
5f607f7f
45445454
75735b59
69686062
72716e71
52526162
6f726261
87877d81
999c9998
72738686
8b8a7272
83838f92
6c6d7672
72727173
82817677
97978d8e
86889192
817f7c7d
96968988
8f909d9c
60637e7c
46485150
73725b57
54565151
6e6d5e5c
75737673
76767a77
716f7577
84868184
6f73807f
7f826f71
85878182
88888585
6f6d7f7b
72726867
898a8080
79798486
777b7575
94978687
9c9a9ea2
74718f8d
4b495a5e
6d705450
52555050
6c6e5b5a
71747677
73757b7a
72707577
87868383
73727e80
817f7271
85848384
86898282
6f6f7c7e
6f706a69
88868381
7b7a8684
787b7572
93948584
9d9da29f
71738f8d
494b5d5a
6c6c5050
49454344
73735555
97939193
797b8e90
5e606c6c
6f6e6c6a
6a6c7571
6d6e6567
74786a6c
9a968383
8a889496
7d807d7d
83848384
74737e7e
76796f70
96958e8c
8f8e9f9d
66687f80
46465557
57584444
48474542
75745758
94979090
78778f91
5f626c6c
71706b69
6c697473
6b6c6865
7578696a
9999817f
87879495
7e7d7e7a
85818787
74747e7d
76787071
99988e8e
8f909da0
68688180
48485355
595b4848
3c3c3232
6a6c4e4c
9b9b8d8e
78777774
68676c6c
6a696664
817f6e70
9c9c9495
7e7c8c8a
72747776
92938286
979b999a
8d8f9a9d
81807d7e
7e7e8783
9da07c7b
9a9aa5a4
7c7a8f8b
57576665
47494a47
3e3d3534
6c6c4e4e
9a9d8c8c
777a7478
666a6f6e
6a666565
7f81716f
9c9e9292
7e7d8a8c
74747476
92938285
979a989b
8f8e9d9d
7d817c7b
80808784
9f9d7c79
9d9aa7a4
7b7d8f8b
56596969
48484947
47433937
65675452
918e8080
83858684
6b6e7171
6a6c6a6a
74716a6a
7e7e7e7d
7c7c6d6c
7e7d8b8a
87868381
9b9c928e
9f9ea2a0
8181928e
75757975
9d9d7d7a
85839695
7b7e7b78
74747d7d
49465758
46473937
65655354
90908180
84838483
6e6b706d
6d6a6e6d
74736a6b
7a7d7d7d
7e806d70
7e7b898d
83837f82
999a908f
9f9e9fa1
80829090
71747678
9ea07a7b
82849898
7d7c7a7c
72717a7c
46495958
4d4c4847
5a595152
706f6162
58565756
6a6b5e5d
95978481
aca9adab
908e9f9e
a4a49a9c
8d8c9d9d
908f8488
99989895
9fa19ca0
7d7e9290
6f6c6d6a
93967878
817f8e8c
95968682
91919d9f
53546f6f
4f4e4547
58585350
6f6f6165
5958575a
6a6d605f
95948181
adacadaf
8e8e9c9c
a3a39a9a
8b8d9b9c
918d8687
9b9b9797
a2a29e9e
7d7b8f93
6f6c6b6a
97967b7b
837f8b8a
94948586
908f9b9c
5352706f
58565e5f
55565855
5e5d5857
65656969
6b696867
8d907b7e
96979d9c
7c7a8582
a4a18e8e
a1a0a5a9
95969697
82839090
8d8f807f
8d8e999b
5d5f6c6a
8c8e6a6a
7f7d8685
99998787
9395a2a4
56577677
5a575d61
56575658
5e5e5958
65636868
686b6667
8d8e7e7a
96979f9e
7b7a8585
a3a58b8e
9fa2a8a9
99959796
84869091
8c8c807d
8f8d9b9b
5e5f6b6a
8e8a6969
7e7f8684
9b988786
9395a2a3
59587574
6b6e7a7b
5b5e6366
58545856
6a6d6e6a
67696969
797c7073
73727f7f
6a6c686a
93957d80
a0a1a2a0
9a989997
7e7c8e8d
7e7e7576
8b898c8e
767a797b
8a898280
9c98908d
b9bbadac
9593b2b4
59597272
6d6d777b
5d5d6265
58585657
6d6b6a6a
67676a6c
7a7b7070
7572817d
6a6a6767
9593807f
a19ea0a0
9a999897
7e7e8c90
7c7d7373
8a8b8b8a
7a777878
87888082
9b998f8e
bbb8aeb0
9492b4b1
5a597274
7b7c8f8c
69687070
65646766
6a686a67
87877b79
9c999da0
78798a88
979a807d
a7a5a9a9
95959e9e
92929a97
7c7c8282
9a9b8b8a
6f6e9392
605f5b5d
8d8a7a78
abab9997
c8c6c1c0
9191b5b7
6261716f
7e7c8f8e
68676f72
61646768
69686768
89877879
9d9d9da0
7778898c
99987d80
a5a4acaa
97959c9e
9094989a
7f7e8485
9a9a8b8d
6f719695
6163595d
898a7b7a
a9aa9a97
c6c7c3c4
9393b3b4
64637071
92909fa1
696b7978
6b6d6b6f
66656c6b
777a706d
77788280
64676c6b
898a7073
a1a09f9d
95969e9d
8f8f979a
74717d7b
8f8d7c7f
797b8f8e
7c7e7576
8d8c878a
b8b79a9c
d9dbd1d4
a8a4c5c4
74718285
92929f9e
6b6a7b7b
6c696e6b
66646b6b
76796c6c
7a7a8180
67676f6e
89897071
9fa39f9d
98959da1
8e8f9998
71757b7e
8e8b7f7c
7a7a918e
7e7d7573
8d8d8686
b9ba9c9a
d7d9d5d1
a4a7c2c5
75758483
8f8ea7a3
6662706c
807f7575
70748082
66686a6c
5451605e
49494747
67695555
85877c7b
95979392
a09ea2a2
87889696
7c807e7f
78787979
8c898180
8e8d898c
bcbb9b9c
cbcaceca
9d9ab3b1
6e6e807f
8c8ca4a6
63666d6e
807f7677
72708181
68696c69
54516060
464a4949
66665456
89897c7c
99989392
9ea1a1a2
86879794
807d8182
7676787b
8c8d807e
8f8d898a
bcbd9a9a
c8cacacb
9b9db4b3
716e837f
8c90adad
62626a6a
85857977
7370817e
5e606566
42405251
2e2d2e30
44443333
7d7d5d5e
95938d8c
a6a7a0a0
9999a5a6
75788689
6e6f6e6c
898a7d7e
78767f7d
9d9d7e7d
ababafac
93929d9b
77798788
8c90aeaa
65656d6d
85837779
706f817f
605e6665
44445351
2f2d2d2d
48473032
7b7a6161
97968d8d
a6a5a09f
999ba4a5
75758986
72716f6f
89877d7e
787a7c7f
9c9e7f7f
adaaabad
92929b9b
797a8886
8c8c8684
90948487
98989493
8d8f9494
73727f82
66656b6b
62626061
69666160
78776f6f
63667471
60646463
4d4c5a5e
69684c4e
989a8786
5e5a8481
3d3b3e3e
6668504f
68697171
51525556
7b7a5f5c
8c898384
92908385
999b9294
8d8d9592
7374817e
65646e6a
62646362
6869605f
77766f6e
65667372
60616561
4e4f5a5d
67674d4e
98968789
5c5a8384
3f3b3b3b
676a4e4d
6868716e
50525356
7a7b5d5f
8b898581
908c8385
90918e8c
90918e8c
8382918e
68677575
71716668
6e6a6f73
61616365
41425252
4c504043
58595656
6b695e5b
86878181
5f607d7d
53544e50
8384696d
7e808c89
6a696b6a
8380706e
898d8283
8f908786
8f8e8e8c
8e8d8d8d
8483918d
686b7576
726e6a69
6c6b736f
615f6266
45415254
4f4f4042
5b585957
6c6c5b5d
87837f7f
62637a7d
52544e51
85846a6a
817f8c8c
696b6868
81846f70
73746869
88897979
87858f8f
80838383
898b8d8e
70748181
80837674
6e71807e
62626566
45485b5d
4544393b
72705f5e
7e81817e
7a778184
77787d7c
75797b7a
8a8c8082
85828d8e
78787a78
7d7b7878
7572696a
89887779
89858e8f
83818082
8a888c8b
71727d7f
81847476
706e7f81
63656668
47465a5a
45473939
70745c5b
7f7d7f81
78778181
78797f7e
77777a7a
8d8b8080
83818d8d
77777776
7d7b7579
5b594b4d
8c8c7171
88889693
9da0a6a7
84828f92
6f6b7573
6b6c676a
ada96969
8c8a9698
69678383
9594696a
bbb8bcb9
bdbfbcbe
bebfc0bc
b1b1b3b4
8f8fb3b4
8a888a88
85868887
84858583
75777d7c
5b5a4e4d
8c8b7074
86889496
9fa0a5a9
82829392
6c6c7472
6c6b6669
abac6765
8a8e9697
69698286
9395686c
bcbbbab9
bbbbbcbe
bbbcc0bd
b2b2b2b4
8d8fb4b1
8b898989
87838785
85868587
74777b7e
57584644
95947979
878a9e9e
95959799
86838d8e
73707c79
67656d6b
b0b15e5e
86849092
5c5d8285
89886062
aaaaacaa
adaea9ab
b4b1b2b1
a1a2a8a9
96949b9c
7e7b898a
82817c7e
87888b8a
78767e7b
55594547
92937c7b
878a9c9c
93929798
84838e8d
73717a7c
68646d6e
b2b45f61
84859491
5f5d8385
8c886262
aaaaaaab
aeaeacac
b3b4b1b2
a2a1aaa8
97939b9a
7b7b8786
83847b7e
85878a8c
77787d7c
5a5b4d4e
90907c7c
89859797
9394999a
96939192
8c8e908c
bab89898
b3afc9cb
76798d8d
66678281
82846a68
9698999a
a19d9c9d
9d9ca3a4
8483908f
87867575
726f7d7c
8a887779
84849091
706e7579
5d594f4b
8e8d7d7b
86889998
91939999
92949091
8f8e8f8f
bbbc999a
b2b1cbcb
75768c8c
65688281
83836869
9a9a9a9b
9ea19a9b
9b9fa0a1
82859093
88887476
6e6f7a7a
89877975
87859290
6e6e7676
68685553
9a97898a
928e9c9e
9d99a9a9
87878e90
66677274
aaa97b7a
afb0c3c4
77768b89
878a807f
96968f8c
a0a19fa1
7676918f
6e6c6565
8083797c
86847f82
7a797d80
95988486
8e8c9d9c
75727b7c
65675557
98988986
8e8f9e9e
9c9da6a6
85879090
6a677473
a6a87c7b
aeafc1c1
77768b8a
8b8b8180
9394908e
a0a2a2a0
76769091
6e6a6568
84807c7a
84838281
7a76817d
95968486
908c9c9b
76727d7d
71735f5f
9c9b8c8d
a6a6a3a2
9b9ab3b2
7f808b88
5b5a6c6d
91916566
b3b6b5b2
86829b9b
7f807b7a
9f9f8b8a
b7b9b5b3
8c8ca7a5
6c697171
6f6e6a6c
85836a67
82838685
99998c8a
8c8d9c9c
68657377
73715e5c
9f9b8d8d
a7a8a0a1
9a9cafb3
7f7f8789
5d5e696d
93916569
b7b6b5b3
84849d9d
7e7d7b7d
9ea08b8a
b7b8b5b4
8a8aa8a5
6b6a7274
6d6f696a
8385696a
81818784
9a9a8a8a
8e8c9b9f
66647474
817d6667
9c9b8e8f
afb0a1a0
a2a1aaae
888a9091
6a6b8280
7f7f6768
c5c3b2b1
8b8babae
7c807476
91908787
9d9e9190
9b9ca6a3
6b678280
716e6563
8383807d
7c7c7e82
898b8284
85818c8a
595a6d6f
817f6566
9c9c8d90
b2b0a29f
a0a3abab
8c8a928f
6a688280
827f6567
c3c2b0b1
888bacaf
7f807672
91918788
a09f938f
9e9ea7a5
6867827f
6e6f6365
8483817e
7f7e7e81
8a8a8384
81828c8b
59596f6c
87887274
97968f92
b3b29a9a
a7a4b6b4
85848c90
6260797a
6b6e5b5b
b9ba9b9b
9d9bb6b3
7c7d8586
86897e7c
b1b19898
b2b3bcbb
7a7a9899
696a6c6d
716d6f6e
62626665
79796766
8f8b8788
5c5b7d7b
8a867573
9598908e
b4b29c9b
a8a8b3b3
8385908c
64627a78
6e6c585a
b8b89b99
9d9bb6b6
7a7d8686
88867d7e
b2b0989a
b3b1beba
7a7a999a
68676b69
70716c6e
64646666
79786466
8d8f8586
5d5b7e7c
7e7f6c6a
8d898586
a09d8d8d
97949d9d
80808482
64607979
5f5f5353
a9a78b8a
b0b1b7b8
8a87a1a0
7e7c7a77
aeb09595
b7b7bcbe
8a8aa0a1
696a7578
58566062
4b4d4e4f
64675153
89897d7c
62637f7f
7f7c6b6a
8b898989
a1a18d8d
93969f9d
83828285
62617a79
5f605755
a7aa8787
aeaeb8b6
898aa09e
7d80787b
afae9696
b6b6beba
8b87a3a2
6d6a7476
5a566260
4c4e4d4e
65645353
88897c7e
6362807f
7978706f
80817d7d
8b897f7f
8b8a8a89
8a8c8989
6e6f8384
615e625f
8d8b7575
aeafa4a4
9191a8a8
7c7d7d7d
9e9e898a
aaa8a7a8
9393a0a1
706d8283
4f505e5c
4a4b4d4b
696c5154
96988a88
76758d91
78777072
817d7a7a
898a7f7f
8a8a888c
89898786
72718685
625e6363
8c8c7272
b0afa4a3
9291abab
7979807f
9d9d888b
a9aba6aa
91939fa1
6c6f8280
50525f5c
48484f4b
6a685351
9a988a89
73738d8e
