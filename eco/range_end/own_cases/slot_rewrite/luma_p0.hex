a5c30114
803a1021
00004000
40000000
3b000000
c6000000
00000000
dea54000
80000140
10001000
e4803880
4c805880
f6802280
2880b280
0e80b680
a2802480
d6809280
7080b480
c7080740
00000000
00000000
7a7b676b
a3a09291
888a9796
a0a18788
c8c9b7b9
cdcdd1d1
c3bfcece
afaec1c1
7d809b9b
6e716c6f
82827173
a7a88d8b
b6b8b2b2
b7b4b8b7
b9b7b8ba
afabbab9
78749291
86887574
9a9b9e9c
78777f7f
7b7c6869
a2a39395
888b9894
9e9f8886
cbc9b9b5
cecdd3d1
bfc3cfcd
abafc0bd
7e7e9b9c
706f6c6d
84837074
a7a88e8e
b8b8b3b2
b6b4b4b4
b7b8b9b8
adadbbba
75779392
89877774
989b9d9c
75787d80
5c5e5557
9f9c8280
92949f9f
99988d8c
b2b0acaa
aeabb9ba
a2a2aaac
a8a8b4b1
6c6a9495
524e4f51
78795757
a7a78e90
a09eaaa8
a9a89e9e
cfd0bebf
bfbdd4d1
72769795
8b8a7978
97999f9f
8584888b
605e5455
9c9d8081
9296a3a3
98978b8b
b0b4acaa
abaab8bc
a3a4a9aa
a8aab3b2
6b6e9594
4e525050
79785758
a6a68f91
9ea2aaa8
aaa99f9d
ced0bebe
bfbfd4d3
75759698
8a8a787a
9b979ea0
87888c88
56575356
918f7376
9f9fa0a3
8a87908e
86898b8a
6f72888a
79777276
97999e9e
62668989
55525453
6c6b5658
9a978181
8a879796
8d8c8083
bcbba5a5
b3b5cac6
6c6b8b8b
94967e7b
8d8ba1a1
68697475
55585656
92917773
9c9ba2a2
8a878f90
86878c89
72728986
76777272
98989b9e
63638986
52535252
68685558
98967f7f
89879895
8d8b8381
bdbea5a5
b3b4c6c7
6d6d898a
96967c7f
8d8e9e9f
66667477
585a6160
71726466
94908786
89879695
6567797d
4d4a5c5d
595c5859
76737979
565a7370
5a565659
6b6f6561
91918082
8282918d
70726f72
a0a18281
9ea2b0b2
73708484
90948687
7f7c9296
61626d6f
5c5c6161
70706465
94918789
8a899595
66647a7a
4a4a5f5d
5a5a5759
73737d7b
56597271
595a595a
6c6d6562
908d7f83
8385908d
74716f72
9fa08481
9fa0b3b4
71738285
90938484
7d7b9495
625e6d6f
67666d71
63625c5d
8b8b7776
807e8a89
5c596e6e
49475352
52525155
64626965
5d5d6e6a
73746e6a
888a8582
91918a8d
7b7c8383
63636463
7f806666
807e898c
7273716e
a39f8f8c
85859f9d
5f606b6c
65656d6d
6162605f
8a8b7775
7e808d8b
5a5a6c6b
47475253
50515554
64656868
5e606a6a
77736c6b
8a898286
8e8f8e8c
79788687
5f5f6264
81826765
817e8b8c
71726e6f
a2a28e8f
87849f9e
5f616d6f
73777e7e
63616462
8082706c
8a89928f
67647e7d
5e606361
5e5d6466
5e616062
6a6a6c6f
7c7d7474
9b9a8d90
9a9c9a9c
75778784
69686263
84836e6b
83848889
7f807a79
9b9d8e8e
8b8e9293
8b8b8182
76777b7e
63646362
80836c6d
8d898e91
67687d7f
605e6264
5e5a6564
61606362
68686c6b
7f7d7775
97988e8f
9d9d9c9d
77788686
67686362
82816b6b
82858885
80807b7b
9a9c8e8b
8e8a9494
8c8c8281
82828081
78796f70
93918081
8e909799
7e7e8787
7a787b7d
71727578
7d7a6f6f
84838689
7e7f7c7b
8c8d7d7d
89898889
6d6d7270
6e6e5f61
85847071
93928f8c
8b8a8b8d
9894888c
92949192
94938286
83808482
7b7b7270
91908180
928e9797
7e7e8a8a
79797b7c
6e727575
7c796f70
85858589
7e7d7d7b
8c8c7c7c
8b8c8788
6f6b7270
6d71615f
85877073
93928e8c
88888b8e
95968b88
9391918f
96928484
888a878b
7e7d7a7d
8a887d7d
9d9e8f8e
a4a7a7a5
8c8b9998
67677470
8f916c6f
ababadab
797c9090
7c7a6f6e
7e7d7376
696a6765
6e6f6264
88867070
afb09c9b
9b9fabab
81818986
7c7d7673
93927d7c
8a888787
7d7d7a79
87887e7f
9f9c9291
a8a7a6a7
89899998
67657073
908d6d6d
aaa9abad
7a7b9191
787b6b6f
7e7c7373
68686866
6e6d6260
86887474
b1b09d9c
9f9fabab
80818787
7b7d7675
918f7c7b
7a7a7a78
7a78706e
7c7e7a78
89897578
b2b2a1a0
8d8ca6a6
595a6565
a1a26969
c3c5c5c7
8a8ba4a6
827f7e7e
67686969
55535351
565a4b4d
6d6f5c5d
a6a6878a
9d9baaa6
74747a7e
777b6b6c
73747171
77787676
7a7c6f72
7d7b7c7c
8d8c7678
b6b5a0a3
908ca4a7
5b5d6365
a1a06a6d
c3c3c5c7
8d8ba3a4
817e7e7b
6b696d6c
53545350
5a584f4c
6f715f5c
a5a5898a
9c9aa8a7
73747d7a
797b6f6b
72767571
65676462
7372696b
65666f6c
71715b59
9d9d898a
78758f8c
5a585555
a9a97576
bcbdc5c7
9ca0a6a5
a1a19d9e
7d7c8989
44485957
3e3b3a3b
605f484a
9a987d79
9d9f9e9b
74768282
74786768
7b787c79
68656164
7375696b
6566706f
71705758
9d9e8c8c
79788b8d
57575956
aaa87476
bbbec8c5
9ca0a6a6
a2a39d9e
7d7b8b8a
47455858
3c3e3739
5d5e4946
99987d7d
9f9c9d9c
7575837f
78786a66
797b787a
65635e5e
7f807676
60637d7b
4f4e4e4b
57555454
52555150
61615250
b1b1888c
9190b1b1
95958180
bfbfabaf
8989a1a4
39395558
2d312d2f
55533d39
8b8d6e6f
9a989092
79798786
7d7d7170
7f7d8283
67665b5c
7d817775
63637b7b
4f4c4b4b
59585451
52525452
63655353
aeb18c8b
8d91adb0
9594807f
bdbdadac
8987a2a1
3c3a5856
2e302f2e
53563a3d
8b8a6f6d
9b989290
7a7d8685
7b7d706d
7e808584
6a6a5c5a
89878686
5e618181
48484d50
2b2f3d40
3a392f30
706c5455
a4a69496
5e608a8b
7d7f5557
cac7aba8
9594b8b9
3f3e5c5d
35373533
5e5e4545
908e7e7f
96949190
82819693
75787372
95948f8c
6a6b5c5a
8a878387
5e60807d
48445151
2f2f3e41
3a3b302d
6d705351
a6a69693
5e5f8b8d
7e7d5357
c8c9a8a8
9497baba
3f3d5e5b
36363236
5d5e4541
918f7f7e
97938f8f
83819693
78767275
93958d8d
6a6b6767
7d797a7b
62607776
524e5a57
35364849
4848383c
74786363
92908e91
4c4c7776
6a6b4a4a
b5b29d9c
8286aaab
3f3e5356
4a4c4544
73755655
9b9a9291
95929695
8e8e9a9a
888a8688
9a9a9698
69696665
797b7979
62607978
524e5959
39364848
48453c39
78786364
8f919191
4f4d7976
6c6b4848
b3b39c99
8683a9a9
42415355
4e4e4544
72715757
9d9a8f8e
95959799
8f8d999a
87878687
9a9a9999
55535450
67696260
6d6d7270
6d6a6966
73727475
76777679
80807e7d
77778280
52546967
696d5c5d
9b9c8d8f
7a7e9b9b
4d4f5d5b
6a67585a
807c6c70
94948d8f
8b8e8f8f
9c9c9a99
a1a49a9a
a9aaa7aa
54515050
6b6a6363
6a6d706e
6e6a6869
76727275
77777879
7e7e807f
75768182
5652686b
6d69595d
98998e8d
7e7d9c99
4f505e5a
66675658
7d7f6c6c
9292908d
8e8c8f8b
9c9c989a
a1a09a97
a6a8a7a8
48484b4c
5f5f5552
7f7d7070
8f8d7e7e
afb09fa0
a3a1adac
81849290
76727d7a
6f6e7777
6c6a7375
76797879
7a788484
6b6d706e
84857777
88877f82
8c8a8989
94938586
b3b5a6a5
b7b3aeac
9d9fadab
4b4a4d4d
60615254
7e7b7474
908c807e
adada09e
a1a1aeaf
80809091
73757a7e
6e6e777a
6d6a7776
75797b77
78778184
6d6e6e6f
86857474
89888280
8c8c8888
93918485
b5b5a5a4
b5b4adae
9c9dadae
45453b3a
67685655
8c8d7b79
aaa69a9c
c2c3b7b5
aba9c0bd
80809394
74757876
89868987
70708a8c
73746f71
90908787
93929192
92939495
7b7a8583
6365686a
7b7c6260
afae9092
babbadae
a0a0aead
46453c3d
68645457
8e8f797b
a6aa999a
c0c0b6b7
abaac0bf
7f7c9494
73777977
88868688
70748d8b
73746f71
918d8589
94939194
8f919495
7a7a8484
6263686c
7d7c6163
b2af8f8f
bdb9adaf
a1a2adb1
a5c30114
c0dc20a1
00004000
40000000
c3000000
ec000000
00000000
de710000
80000000
10001000
72803c80
8c806480
de802480
9e806c80
e680ac80
08805880
d6808280
78800a80
219d2d40
00000000
00000000
7b7c6b68
a2a39592
8a8a9594
a09f8587
ccc8b5b6
d1d0d3d0
c3c0ccce
abadbebd
817d989b
6f71706e
84817272
a6a48d8b
b5b4b4b5
b6b4b8b8
babbbbbb
aeafb9bb
77749495
86877674
99989c9c
78777e80
7b7b6767
a0a09394
8a8b9794
9f9d8587
ccc9b9b7
cfcdd2d4
bfc0cfcf
acabc1c1
807e999a
6e726c6c
84847471
a6a58e8b
b6b7b5b3
b4b7b6b4
bab9b7ba
acaebab8
76749592
87877475
9a999d9b
79798180
5f5e5754
9b9d7f82
9295a2a1
9a9a8d8c
b0b0a8ac
aaadbab8
a2a1ada9
a7a7b1b2
6e6d9595
504e5052
7677575a
aaa78e91
9fa1a8ac
aaab9d9d
d0cec2be
bfbfd3d1
76749898
8b897a7b
9797a09f
88878c89
5c5e5656
9d9f8281
9694a09f
9a998f8d
b3b0aaa8
adabb9b8
a4a2acab
a9a9b1b4
6c6d9694
4f4f5051
7979595a
a8a98e90
a2a0aaaa
abab9d9c
cfd1bebe
bdbcd1d2
73729696
8b887979
979aa0a0
86868988
55565753
8f937474
9f9da4a4
89899190
88868d8b
70738a89
77777375
989a9c9a
63658885
51555653
6a695455
99968381
89899894
8c8d8383
bbbaa3a1
b1b4cac7
6c6c8b88
95937b7c
8d8c9ea1
67677777
59585454
92907675
9f9da3a1
88888e90
86868b8a
73728686
76767675
999a9a9d
62658585
55515654
6b6b5457
97988182
89889498
8e8d8481
bdbaa2a3
b4b5c9c9
6c6b8889
95947f7e
8e8e9fa1
69697478
5c586064
6f716464
91938588
86889695
66657d7c
4c4d5f5d
5c5b5a57
74757c79
58577071
585a5956
6f6f6262
8d8f7f81
84838f91
70737171
a0a18483
a09fb0b3
716f8285
91948785
7f7f9692
5e5e6f6e
595b6061
6f6f6563
94938985
88889496
6763797a
4a4b5e60
5b585a58
76737a7d
5a5a7073
59575857
6e6e6365
908e8083
85828d8d
74717270
a3a38283
a19fb3b4
726f8484
92908888
7b7e9595
615f6f71
6367706f
62615d5c
87877578
807f8b8c
5c5d6d6f
4b495653
52515354
65656765
61606a6b
77746c6d
8a898483
928e8e8b
7c7c8386
63626160
827f6867
7f808888
7171706e
a3a28f8d
88889f9c
60616f6e
66676f6f
64645d5d
898b7778
80808b89
595b6b6d
4a495352
534f5551
66666767
5e5d6c6d
73756d6e
88888684
8e908e8b
7c798386
625f6164
827f6966
80818b88
73727170
a3a28c8c
84879c9d
61606b6e
73737d7b
62606262
7f806f6c
898d8f91
66657f80
605d6261
5c5c6864
5e625f5f
686b6d6f
7d7d7673
9b9a8e8d
999c9a9e
79768785
68666363
81826e6b
83838688
7f7d787b
999d8f8f
8a8e9295
8c898180
75757c7d
62616163
80806f6c
8d8c918f
65667c7e
5f606461
5c5c6567
5f606162
6a6c6d6c
7c7e7575
98988e8f
9a9c9c9e
76758685
68676061
84846b6e
83848585
7d7f7b7c
9a998c8d
8c8b9191
8b898282
7f808181
77796f6f
93928081
91909697
7f7c878b
797a7d79
6f717575
797b6e6e
85878985
7e7c7c7f
8c8b7b7a
898c8888
6c6e7074
71706362
87837073
92948c8e
888a8c8e
98948a8c
92918f8e
93938585
7f818181
797a7370
91908380
928e9599
7e7d8888
7c7b7b7c
6f707877
797a6e72
84838588
7d7f7d7d
8a897b7d
8b8a8985
6b6f7070
70715f62
86857472
93928c8c
898b8e8c
96948c8b
92938e91
92938284
8a898987
7f807d7a
86877e7d
9c9f9292
a4a5a8a8
888a9b99
67677272
8f8e6f6f
aaadacac
797b8f90
7a7a6f6b
7b7e7374
69686967
6d706060
85847374
adaf9a9d
9f9cabab
8382868a
7a7d7575
8f92797a
8a8b888a
80817b7d
89867f80
9b9f9291
a4a8a7a8
898c989a
65697272
908e6d6e
acadaaad
78788e91
79786b6f
7b7a7773
6b696569
6f6e6063
87877174
afad9c9d
9f9dadaa
81808888
7a7a7374
90937d7c
79767876
7c7b7171
7d7c787a
8c897875
b5b2a3a3
8d90a6a8
5b5d6567
9ea06c69
c3c3c5c7
8d8ba6a2
827e7b7a
67696a69
54515054
5a5a4d4e
6e705f5b
a7a88789
9d9aa9aa
75777b7a
777a6f6b
72757575
76787977
7b7b7071
7b7f7978
8d8c7777
b5b49fa3
908da5a7
5d5d6767
a19f6d6d
c3c6c6c5
8d8ca6a2
7f7f7b7a
69696d6c
52525054
56564c4d
716f5d5f
a6a68b88
9c9da8a7
77747c7c
797a6c6f
73767574
64656565
7271696a
64636d70
6f735a58
9e9d8988
77758d8f
56585655
a6a87373
bcbcc5c8
9d9fa5a7
a0a29d9c
7b7d8b89
44485956
3b3c383b
5c5f4849
96967c7d
9d9c9d9e
74778082
78776766
7a7b7c79
68656465
72746b67
6266706c
73715758
9e9e8a89
78768e8d
5a575758
aaaa7577
bcbcc8c7
9e9fa5a6
a1a39f9e
7e7e8c88
48445957
3e3e3a3b
5d5c4649
96987b7c
9f9b9e9b
76778281
75766966
7b7a797b
66675b5b
7e7d7674
64647a7a
4e4d4b4b
56565355
52515352
65625151
afad8b8a
8e8daead
98987e80
bebcaeaf
8689a1a3
393b5455
30312e30
55533c3a
8d8a7170
989a9190
7a7b8988
7c7c7170
7c7f8284
66655d5c
7e817578
6163797a
4f4b4a4a
59585251
55535153
62654f52
afad888c
8e90adad
98948080
bebdaeae
8685a1a4
393b5557
2d312d2d
54543d3a
8c8c6e70
9b989090
7b798689
7d7d716d
7f808283
6c6a5d5c
878a8784
5f628180
4848514e
2b2b3f41
38392e30
6d6e5353
a5a59394
5e5d8e8e
7b7b5554
c8c8a9aa
9497bab8
3d3f5e5d
36333236
5d5e4543
908d8080
97968f91
83839292
78777575
96968f8c
6d6a5a5c
88898783
625e817e
4545504f
2c2b413d
393c2e2d
6d6d5353
a2a69694
5d618a8b
7f7e5353
c7c9a8aa
9793b7b9
3e3c5b5d
34333333
605d4245
8e8d7e7e
9694908f
85829592
79797573
93978d8f
69676467
7c7a7d7c
6361767a
52505758
36364a49
47493c3b
76786465
93929090
4d4f7a76
6d6b4747
b6b69c9d
8284a9a9
403e5353
4e4b4145
75735556
9b9c9291
94929596
8f8d999a
8a898687
98999998
67676363
79797a7a
5f5f7777
4f505a58
38384b47
4649383c
74776665
90918f90
4f4c797a
6b6b4a48
b5b49d9b
8383a9a9
41425756
4a4c4145
73735957
9d998e92
95959696
8d8d9b99
87878686
999b9699
55545250
6b675f5f
6c6a6e70
6e6b6668
75727272
74777879
7c807f7e
7676827f
53566a67
696d5a5b
9b988d8d
7b7b9a9a
514e5e5c
6968575a
7e7e6d6e
95938e8f
8b8e8b8d
9a9e9b9a
a4a29a9b
a9aaa8a8
53535150
68685f61
6d69726e
6c6e6968
74757376
78777976
7e7d8081
7574807f
52526967
6b6a5c59
9c9a918f
7b7c9d9a
504d5a5a
676a5a5a
7e806d6c
94958d8f
8a8e8b8d
9d9c999a
a1a09998
a8a7aaaa
4c4a4b4c
62605551
7b7d7470
908c8180
adb0a09e
a0a3adaf
83849290
74727a7a
6c6f787a
6d697473
78777b7b
79788381
6c6d7271
85827874
86867f80
8d898686
93958687
b5b1a3a4
b3b3adae
9d9eaaad
48484d4b
635f5352
7d7f7370
8d8e7e81
acb0a09e
a0a0aeaf
83819490
74747e7d
6e6d7878
696c7774
76767b78
7a7a8384
6c6c6e72
85867778
88897f7f
8a898786
95958586
b1b5a6a4
b6b7adab
9ca0aaae
45493d3b
65645754
8c8c797c
a9aa9a99
c3c2b6b8
ada9bdbc
7e7e9190
76767875
89868a87
73748989
75756f71
8d8d8789
94959395
90909296
7c7c8583
66636b6b
7d7a6360
afaf918f
bbbbb0b1
a0a2aeae
47463b3a
66675355
8c8e7c7b
a6aa9a9b
c3c3b4b8
aca9c0be
7e7e9091
73757875
88878a86
73728b8a
74727373
8d8d8889
92949594
93939594
7b7b8484
6364696c
7b7d6463
afb1928f
babdb0ae
a39faeae
50514545
70705c5d
a8a78d8e
c3c1c1be
b6b7c1c3
9395a8a9
78788282
87847f80
9b999a99
7b7f999a
74737470
99998885
a8abaaa6
8482989c
6e6c7775
5354605c
5c5a4844
9b9b6e70
b1afa7a3
8f8da1a0
4d504749
706e5a5b
a7aa8b8f
c5c2bdbf
b7b5c0c2
9694a9a9
7a798483
87877f7f
99999a9c
7f7f9b99
76757371
9b998485
a8aaa9a7
82849a9b
6d6f7473
50535e5e
5a5a4748
99986f6c
b0b0a4a6
8e8da1a1
52525451
7b7e6064
babda2a5
c5c4cdcd
a09fb9ba
7b7b8b88
7f7f7578
9191888b
acaaa5a3
9f9db2af
7e818988
8f92837f
a5a7a2a2
74719798
52536361
3d3d4c4b
34322c2a
66623835
a0a28183
93919a9a
53545453
7b7c6260
babaa5a4
c4c6cccc
a1a1b8b8
7c798787
817d7878
8e8e888a
aeaba5a1
9f9bb0b3
7d7d888b
92938081
a6a7a3a2
75729797
56536061
3d3b4d4d
31322d2d
64653838
a0a1837f
90919c9b
62616b6d
93916e70
cdcebfc0
bbb9d1d0
8d8fa4a5
716f7b7c
7f806f72
9c9b8f92
b0b0a9a7
adabbbb9
73748e8d
7f817272
9c9c9997
706f8f90
5c5d6263
514e5c5b
3231363a
4042221f
94916566
87899594
65656b6c
938f6e71
d1cfbfc0
b7bad1cf
8d8ea7a4
736f7c7c
81827273
9a9a9292
b4b1a9a9
aeaabbbb
74718e90
7d7f6e72
999c9897
71728c90
5d5d6566
4d515a5b
3031363a
41442321
94906668
89879394
787b8788
8f917b7b
bbb7b5b5
8887a6a9
7a7a7c7c
7775787a
7e7f7376
9a9a8788
b6b3a4a2
adacbdc0
69668c8c
7c7a6a67
94979094
83839394
6f727c7b
696b6c70
5053605f
3d3b3132
94915858
9c9aa2a4
7978898a
91927879
b7b8b4b3
8b8baaa7
76777a7d
7575767a
7e7e7574
969a8788
b6b7a4a4
b0adbdbe
68658888
7c7a6a67
95939094
82829395
6f727c7b
69696f6c
52546060
3d3b3232
91925a58
9d9aa4a0
9996a9ad
8e8e8182
acaaa4a4
6d6b918f
68686460
72747c7b
6b6a7071
7f807575
97958687
9b9aa5a2
6f6f8182
a1a08283
9493a4a5
84838082
85868385
85867e81
7a7a8481
4c4b5154
93905e5d
a09ea4a3
9998a9ab
91928184
acaaa5a4
6e6d8f91
6a686463
73757c7e
6a6c6d6f
7e827978
94968788
9b9aa6a6
6b6d8080
9e9f8683
9396a4a6
82838181
84878583
83857e81
79798584
494c5053
91945c60
9da1a4a7
a5a7c0be
89898684
94989391
65657d79
6e6c6060
6e6b787b
62646669
68696b6c
6c696261
8d8b8482
7f7d8786
a9ac9896
8a88a4a2
75727272
8685797a
9f9d8d8d
91929c9e
4e526664
81825959
a5a4a09d
a5a5c0be
8b8a8485
94959293
68677c7c
6c6d6461
6a6e7c78
60616965
68656e6e
6d6b6262
8c8b8685
80818788
aca89598
8b8aa1a5
7573726f
86887876
9f9b8d8e
90909e9d
514f6667
82845958
a2a3a09e
a6a5b2b0
a4a29796
a1a1a4a1
7e7d8785
7a7b7978
6969787a
6e6f6a6c
65677d7d
5e5d5b5a
93907b7e
97989696
aaada0a3
807e9b9b
595c5d5c
8080625f
abac9797
918ea0a1
4e50666a
74745051
99988f8f
a8a6aeb1
a3a49697
a29ea5a1
7e808785
77787675
68697a79
6e6f6a6d
65697b7d
5e5d5b5c
90947c7f
99999596
adaca3a1
7c7f9c9b
5a5b5f5d
82806162
aba99597
8f92a4a3
4e506968
74725150
979b8e8e
9fa09495
bcbcadae
9c9baeb1
79787c7e
79787575
6d6d6f6f
86877274
79778b8e
65656163
9c998281
97969799
8f8d8b8a
84818886
635f6d6d
7f7e5c5d
bbb9a2a1
9c9caeaf
5a5e7774
77765557
9d9a9593
9fa09796
bcbbadae
999cafaf
79787d7f
77777878
6e6a6c6e
86857475
797a8d8c
65676565
9a9c8081
93969697
8e8b8a8a
84858887
6263716f
807d5b5c
bbbca19f
9c9eadb0
5a5d7774
77775857
9a9e9395
99987273
c7c8b8b5
9897b8b6
64657877
6d6b6363
7c7b7573
90908686
81839090
85877877
b4b09da1
a0a1a8a7
898a8d8d
91918a89
65677e82
76725755
b9bc9e9b
abaab6b5
76758e8d
8c896f71
9b9ca09d
96977373
c7c5b5b6
9696b6b8
68667476
6b6d6160
7c7b7272
93938887
80839292
86867979
b1b09e9f
9e9eaaaa
898a8a8c
90928787
6867807e
75755758
babc9b9e
abaab6b4
78778e8c
8d8c6e6f
9b989f9f
9090706f
b5b5a9a5
8583a5a1
48465b5a
5e5e4b4b
86847675
98969294
74768a88
89867471
b0b2a3a3
a2a3aba9
898b8c8e
9f9f8f8d
74739496
686b5659
b9b59693
b2b3bbbb
9696a1a0
9da08c8b
9491a1a0
90916e70
b1b1a5a9
8684a4a5
46465d5a
60604949
84867473
95969295
76778889
88867374
aeb1a0a3
a3a0a9ab
8d8b8b8e
a1a19090
75749696
6869595a
b8b89593
b2b2babd
9797a2a2
9e9d8d8c
9093a1a3
79796867
96948282
84859494
47476160
66674c4b
9c9a8d8a
9294a6a7
6c687f7e
94937a7a
b8b7b0b2
a9a8afb0
898d9697
99998e8c
75769495
68695c5e
a8a89091
9393a3a4
98948c8c
9fa09598
8b889999
7a7a696a
95968285
86869794
45476160
67684b4f
9a988d8e
9192a3a4
6869807d
96967679
b8b7aeae
a6a6b0b0
8c899593
999b8f8b
74769595
66695e5e
acaa9491
9495a3a4
9794908c
a1a19697
87899797
76797272
91917978
86879396
4c4e6968
6a6a5151
9b9c8d8d
8e8fa09d
72727d7d
96957e7d
a7a8a2a5
9b989f9e
86828c8e
908f8687
77779195
64636160
90907d7e
72757e7e
91917876
9ea09697
93929698
78787372
8d8e7b78
8a889592
50506566
6c6d5253
9b9c8a8d
8d8da0a0
72717c7e
9594817d
a4a4a6a6
9c98a09d
82858d8d
90928789
75769591
66646162
8f8d7f80
74747f7f
91917676
9f9c9496
92959595
7c7a7675
97968485
9a98a1a4
5f61827f
6e71615f
9b988e8e
89889795
84818280
9397888a
9c9c9897
95939798
84808e8b
82828784
7172878a
64626565
78797170
53555f60
7e7d5859
9b99898c
a9aa9796
7d7d7976
98968285
9999a5a5
635f7f80
706e615d
9b998f90
87859396
81848080
9393868a
9ea09b99
92939596
80808d8a
82828386
73738b8b
66656263
77767372
52535c5e
7e7e5858
98998c88
aaaa9697
92908989
99969396
9595999a
76758e8b
7573706d
90928385
97959092
9c9c9796
83828e8c
84827a7b
96988d8c
8b8b9798
7c7c8684
66667d7d
58575d5c
63626561
51525252
85896263
a8a79697
b8b9a7a3
8f918889
97999696
98959d9c
77758b8e
73746f71
8f908283
97968f91
9c9b9698
84858f8d
86867779
9a998d8d
898a9597
7d7f8587
66687e7b
5756595b
66626264
50535252
89895f62
a7a59798
bbb7a6a6
98959593
85858a8a
97998f8f
92919e9d
86898b89
a7a39595
abaca6aa
abadadac
76789092
6d6c6263
918e817e
8c8d9b98
6d6c8183
5d5d6c6f
65656163
64646d6e
54555859
8d8d6467
b2b0a1a3
b3b4acab
96979494
87898e8e
97958b8e
9391a09f
878a888a
a4a69794
aeaca7a6
adadabad
77789492
6d706265
90927e7e
8c8a9797
6f6d8082
5b5b6e6b
65636162
66646d6f
54555959
8b8a6568
b1b2a2a5
b2b2abab
8d8c9a9b
6e707373
93937b7c
a5a3a2a2
a1a0a2a3
b5b6a8a8
b4b3b2b3
afb3afad
7a7d9998
6a6a6666
96947d7f
8c8e9f9e
6265787a
63636866
6e717370
64627275
5f5f595b
9c9d7274
bfc1b6b5
aba9b1b3
8e8c9b9a
6e707674
92957d7e
a4a5a4a1
9fa2a4a2
b5b7a6a7
b1b1b2b2
afb3afae
7d7a9896
6c6c676a
92927f80
8e8fa1a1
6565797c
65626568
71727172
62617272
5d5f5859
9e9f7474
bdbdb4b2
aba9b4b0
a5c30114
80480821
00004000
40000000
68098000
9f000000
00000000
c7864000
80000140
10001000
a4801c80
f4809a80
30802280
a480b280
e080d680
c6809a80
c0805e80
b080e880
e3c29340
00000000
00000000
7878807f
adae8080
bcbbc4c5
67678f90
45464f4b
6f6e5654
8a888b88
54527a77
35363d3e
57574346
918e7072
a5a5a2a2
87878f8f
8d8c7f7f
afafa3a5
7d80a8a4
85848180
a5a7a6a7
898aa2a1
78778587
78757d80
afb0827f
babcc1c4
68678e90
47474b4e
716f5756
898a8789
54567779
36363f3f
57574544
8f8f6f72
a4a6a0a4
88898f90
8c8e7c7d
adafa4a4
7e7ea8a4
88847f80
a5a4a7a5
8b8ca09f
78768686
86858b88
b2af8b8f
cfcfc7c4
9c9ab9bb
5d5e7b79
706e5b5e
7b798084
4f4d6665
46484949
5b595356
8e8b7271
b4b5aaa8
9e9fa6a6
908e8f8f
8e8f9597
68658787
767a6768
98978e90
7c7a8c8d
696a7170
85888a8a
b3af8f8e
cfccc4c5
999ab8ba
5d5e7c7d
6f705b5f
7b7a8383
4c4f6467
4848464a
575a5456
8f8e7275
b4b5a9a8
9e9fa5a3
8c8d918f
8e929396
69688585
767a6a68
96978f8e
797c8a8a
6c687471
68687677
8f936c6b
d7d4b5b3
c3c4d3d5
8a8aa8a9
7b7a7d80
5f5f7975
3c3b4647
6461514e
7b777c79
85838080
adae9a9a
b2b0b1b2
9896a7a5
76748b8b
5c5a6c6a
63665a5a
74766766
726f7170
5d5f6767
69687475
90936a6d
d5d4b4b5
c2c5d3d3
8b89aaa7
7978807e
5e5c7976
383b4343
64625151
7b797b79
84837e80
abad9b98
b0b1b1b0
9895a5a8
77768c8a
5c5a696c
65635b59
75766866
706e6d6e
5e5b6868
625f7071
7979625f
c1bf9da0
bebfc9c9
9e9bb5b4
77768c8b
54506766
4f4e4848
918e7676
8789a29e
716f7a7d
a8a48789
bdbdb8bb
898aacac
595d6e6e
65625d60
62616365
55574f52
65645654
5b5b6562
6162706e
7b7a6063
bfc39e9e
bec0c9c5
9c9fb2b3
77758a8b
52526867
50514746
928e7674
8787a0a1
706e7979
a8a58586
bdbdb8bc
8d8aabac
5b5a7170
66665d5e
64616665
56584f51
67655554
5a5b6565
5e5f6d6f
6e715a5d
abad8b88
adaab3b4
89869ca0
66657778
4f4b5959
5d5e4a49
a7a58587
a3a3b8b6
7e7e938f
a7aa8c8d
cbccc6c3
969ababb
66667172
84877574
68697e7c
4e4e4747
72725656
6b687672
5e626e6e
6f6e5a59
adad8a89
adadb1b4
88889d9d
63677978
4f4b5d5a
5c5e4848
a4a78484
a1a3b7b5
7e7e9193
a9a78f8c
cdcec5c7
9996b8bb
67697273
88877174
68677d7e
4e4c4444
72725957
686a7672
8a898280
85848480
9090807f
8284898a
6d6a777a
55525f60
5d5a5452
84826565
b5b49f9f
a0a0b8b9
83829296
a6a49693
c2c2bbbe
9091aeb0
73726f6b
9e9b8585
706f9291
51504c48
7f82605e
7e808686
8b897f82
88848182
8f8c7f7d
86868988
6d6c797a
55536160
5c5c5455
80826566
b4b7a09e
9fa1b9bb
83809295
a6a39497
c5c6bebc
8e90b1ad
72736e6b
9e9b8583
7071908e
514e484a
7f815e5c
7e808887
95948584
88868485
7d7e7374
77777878
6d706f6f
635f6a67
73716464
8e8c7d80
adad9c9c
aba9b2b5
9294a1a4
a3a49c9e
c3c5bebb
9490adaf
797a7175
9d9a8b8c
6f708f91
61635652
888a6c6f
7e7f7f82
96938684
87878486
7a7a7171
76777778
6f707370
6263686a
71756366
908e7f7e
a9aa9b9a
a9aab5b1
9091a3a5
a5a49d9f
c5c3babc
9391acae
7a797371
9c9c8d8c
736f9090
60625652
87896e6d
7f7f8182
93927a7b
7e7d8488
5a5c605f
57575152
7d7e6966
817d8385
96948585
9a9e9da0
a3a19997
aaa9aaaa
91919e9a
9a989491
9ea0a1a2
6e6e8382
6a6c5e5c
91917e81
7a7e9193
75746768
88887d7a
6a6b6f70
90937a7d
7b7d8687
5b5b6161
5a5a5252
807c6969
80808184
94938184
9e9b9ea0
a0a19a97
aaaaaaa8
8d8d9e9d
999a9094
9fa2a1a2
72728283
6e6e6060
9295827f
7e7c9192
78756664
8a897d7c
6968726e
