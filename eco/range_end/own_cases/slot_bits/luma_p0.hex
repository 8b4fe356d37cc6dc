a5c30114
20c630e1
00007fff
10007fff
34000000
a0000000
00000000
060a1000
80000000
10001000
2c80c680
c8808480
d880ea80
b2804480
a8801e80
e880c080
3a807280
94805280
01fde140
00000000
0000c000
86869291
8688a0a0
7c7ebcbc
3e3b9f9f
a1a46061
afadb1b1
71709290
7f808181
82818383
837f8082
81808081
837f8281
827f7f82
82818181
81838083
80818080
807f8282
827f8082
82817f81
83828181
87869191
88899e9e
7d7bbaba
3d3c9f9f
a3a45e61
afafaeb1
716e8f93
7f828181
8382807f
81837f83
81817f82
81838080
807f8280
82818380
817f7f83
7f838382
82808082
7f817f82
7f7f8381
7f808280
7e7aa7a5
8b8ba0a2
8b8ccaca
4648908e
a29f5152
a6a4acab
7f81878b
81817f82
817f8082
83808281
827f8082
83818280
827f8183
80818080
81837f80
80818080
82828283
82827f81
807f8080
83818381
7b7ca7a5
8a8aa1a3
888bcdca
45448c8f
9ea15052
a5a5acab
80808788
80818182
827f7f82
7f838183
80808083
807f8082
82838182
83818182
80837f80
827f8282
7f838181
7f7f8381
83818183
7f837f81
7678afaf
898a9397
9999b1b5
56597e80
87845054
94919598
9090807c
80817f81
7f808381
81838182
807f8383
83817f80
837f8082
827f8280
80808182
80817f83
82818282
82828383
7f818082
807f8080
7975b1b3
888a9597
9a99b5b2
58587e80
86845354
91949795
92917d7f
7f7f7f7f
83838382
80838181
7f838080
807f837f
7f81827f
8183827f
82818180
83808283
80837f7f
8081837f
80818083
80818280
77779696
8b88a7a6
a5a28f90
7879706e
8c8b797b
797a7a7a
b0ae7775
827f8281
82838280
7f828081
7f808382
81827f7f
7f838082
7f818182
80818180
7f818281
83838382
80828382
827f8081
80827f83
76779599
8a89a3a6
a4a49291
7a777070
888c7c79
7a7c7677
b2b07776
83807f81
837f8282
8081827f
7f838383
81838180
7f838180
83827f83
83808380
7f7f7f82
7f7f7f83
827f7f7f
7f818080
83838281
6a6e6f6e
7d80a8a7
98988483
8784777a
86868d8f
6a695f5f
a4a36460
81838180
83818283
82817f83
81828082
83818380
80828180
7f817f81
827f8283
81808081
82807f7f
82838080
7f808380
81827f7f
6b6b6e70
807fa9a9
96958387
86857a7b
86878f8e
6a6a5f5f
a3a26260
8081807f
7f808082
8380827f
82838283
7f7f827f
81807f80
82828183
83828183
82818181
7f817f82
80818183
83818083
81808380
6f715250
7475a5a9
79769594
89897774
8b8a908f
6e726866
93936161
7f7f817f
80808382
82827f81
82838182
8181837f
7f807f82
817f8281
7f817f83
807f8081
80818081
837f8181
82817f81
7f838182
71705053
7474a8a9
787a9596
8a897677
8d8b908f
6e6e6668
93946562
807f8383
837f7f81
7f817f81
83817f81
7f7f7f7f
82808383
81808182
7f828182
81838080
80837f81
81808080
80818382
80838283
64635155
73728b8d
6160b4b2
7a7b6b6a
7b7b696c
7a7c8a8b
84837474
7f828182
817f8083
81808181
81838083
8183827f
82818283
8083837f
807f8382
83817f83
80818382
83818283
8282837f
82808081
64645152
72728b8d
5e5fb2b3
7a7a6d6b
7b7c6c6c
7a7a888a
86867172
827f8282
80838380
807f8183
81828080
81818383
82808383
7f828281
80808282
7f827f83
81817f80
82808083
80808281
827f8082
615f6d6d
72739496
5356b2b3
7f7c4f51
787a7372
898aaeae
80839290
83828082
82828382
8381807f
83817f81
82828381
7f80817f
807f8380
81828183
82828380
83818081
7f82827f
80818381
81818281
62616e6b
75769496
5452b3b3
7e7d4d51
7b77726f
8887aeaf
837f9292
80808381
80838083
83828080
80837f83
807f807f
7f808180
83808382
82838181
82818280
7f818383
80828282
7f828083
8381837f
5d5e9393
8f909c9c
4c4d9fa3
797c4d4c
7c7f8788
8182bbbb
81839998
807f8283
827f8083
7f827f7f
81817f82
7f7f7f81
837f7f7f
80838283
7f818183
7f808280
7f828182
80838082
81828183
817f7f81
5d619592
8d8f9c9f
4b4da29f
7d7c4d4c
7e7e8a87
8380bab7
7f809799
82828381
807f8081
837f8383
817f7f7f
82808080
83838280
80837f82
80828180
81817f81
82808283
80818283
8082827f
82838181
5a5cacad
9f9daaaa
4949908d
81845c5d
8d90abaa
8888b4b6
83839d9f
837f837f
80808183
81818180
7f83837f
80818081
81838181
827f8183
7f7f8082
7f828081
7f818283
81838080
8080837f
82817f83
5c5dacad
9f9ea9a9
46468e8d
82815f5c
8f91aaad
868ab6b4
80809f9f
81807f83
8182827f
7f828383
837f807f
83808280
81838383
8081827f
83818080
80838083
81827f7f
827f7f81
807f7f7f
8181807f
5356b1af
a8ac9190
53509b9b
84827a7a
9f9fb5b5
8484adb0
7f7f9092
8280807f
80838180
807f8081
80828380
817f7f82
81828383
7f7f8183
7f818382
82818382
8283817f
82838282
8382837f
81808180
5652b1b1
a8ab9290
52529b9a
81847a7b
9da1b2b1
8583adb0
7f839493
837f8082
83828380
81817f82
807f7f7f
807f7f80
80828082
81838282
837f8382
82838080
7f838382
81818383
83838180
807f8081
46469493
98997979
7373a5a6
83847e7c
a9a9afae
817fa8aa
827f8181
83838083
82837f82
7f80807f
8082837f
82818380
82838083
80808081
82807f80
82808083
807f8381
817f8280
80837f7f
82828080
45429394
96997b78
7274a4a5
85857f7e
a9aab1b1
8080aaa9
82827f81
80818182
827f8181
7f82817f
82808281
7f818381
83807f82
82828082
82807f7f
80808281
83818282
7f807f83
81828180
837f8382
3d416e6e
8c896764
9e9f9796
85857477
b1b0adab
7a7ea6a6
7f836c6c
80838182
82817f82
83818183
8183837f
7f7f8080
83808283
83817f83
82808280
827f8180
8080807f
7f807f80
827f8383
7f818380
41416e70
898b6367
9e9d9899
88857474
b1afacab
7d7aa5a5
7f836f6e
807f8182
817f7f80
7f808081
83838382
7f7f8081
827f8180
7f808181
83808080
81828183
82808282
827f8180
83827f81
7f838380
55575b59
7e7d6663
acaf8a8c
87877f7e
9c9eadad
81818685
81807676
82837f82
81828082
80828281
81808281
81808082
7f828181
7f82827f
837f837f
82808182
82818183
83818381
82818082
83838182
58555a5b
7c7d6263
aeaf8d89
86857c80
9e9da9a9
81808587
7f827473
82828383
807f8081
83837f81
8180817f
83818080
7f807f81
81808381
7f808281
83808182
81808281
80808182
82838080
80818283
7b7d6664
9595777a
abaa8383
91918a8b
9393a8ac
89897575
80807f80
8180807f
80808180
837f8081
83807f81
81818382
82838283
837f7f7f
80838381
807f8082
82828383
82837f80
81838283
83817f7f
7d7c6766
94947877
acac8682
9190898c
938fa9ac
87877575
7f81807f
80818180
807f8082
8383807f
807f8281
8180837f
83807f7f
81807f81
81827f83
82808381
80828083
80828281
8180837f
80807f7f
989a8181
aaac9092
a3a0918e
96929d9e
79779fa0
7e805b5d
83838789
8382827f
807f837f
80818281
7f808180
81827f82
82808080
8083817f
80808380
7f7f7f7f
80827f80
82838282
80808380
807f8281
9b978483
acac8f92
a2a39191
9292a09f
7b79a2a0
7e805d5d
82818786
82837f83
7f837f82
7f7f8183
827f8083
8383817f
80818080
81807f82
8083807f
83827f7f
81808283
8180837f
83838083
7f808381
9c9f969a
c7c99b9c
a4a28d8c
8d8f9c9d
78799293
72726865
81808788
7f827f7f
7f807f81
837f8083
80818381
82808083
83838080
81818180
81807f7f
807f8083
807f7f7f
837f827f
8183837f
827f7f81
9b9b9699
c9ca9f9c
a2a18d8e
8d8e9e9d
7a779092
70736768
81818786
807f837f
82807f82
807f8381
82807f7f
7f837f80
80817f80
7f808182
82808083
7f83837f
827f8082
82837f7f
8081837f
82838181
90949f9d
c9c8898a
91949292
77749f9f
6d717a78
77745a5a
82838588
83828383
80808381
83828082
7f83837f
81828282
81818283
817f8180
83837f82
83807f82
82808283
81807f81
81808080
80827f80
94939d9e
c9cb8a8a
90909092
75759fa1
706f7b7a
7476595b
83838588
7f808181
81817f80
83828282
81808083
7f838283
7f838282
80837f80
81808080
807f827f
82808082
82827f81
82838383
82828381
94929e9f
c0be7875
8284a3a0
61619592
86856e6f
7d806561
7f818989
81837f7f
83828081
83828282
7f838380
81808181
83828280
82807f80
81828281
817f7f83
7f82817f
83828181
80808080
82818383
94909b9f
bfbf7877
8481a4a0
62659295
84876e72
7d7d6362
83808888
83838380
80828182
82818182
83827f83
80808380
7f83817f
82808181
81838382
7f83827f
7f80827f
83837f80
807f827f
80827f7f
93919e9d
a5a57270
6c6ba4a7
68668b8c
928f7175
8d8f6868
80828585
82818380
82808381
81818283
8083837f
82838183
80827f81
7f818081
7f818380
83828383
83828383
82828380
80838083
7f7f8280
91909ea1
a7a56f6f
6c68a6a5
68688b88
938f7571
8c8d6c6c
81818687
83838282
7f80807f
81838283
81808380
7f828182
827f817f
7f828182
83808180
80808380
80827f7f
827f807f
7f828182
81828182
93949b9d
89868381
6a68a3a4
74708381
acaa8885
898c7a7b
7f808988
7f7f7f81
83827f7f
82808182
81817f82
81838281
82818281
8181817f
83828081
81838283
8182827f
82838080
8283827f
80838180
95939e9c
89868280
686aa3a5
74728285
aba88687
8c8c7b7a
80838685
7f837f7f
7f808381
81838280
827f8181
7f81807f
81818080
82818081
81808281
827f8182
837f7f81
83808081
83818183
827f8380
94919492
7e7f8e91
5f5d9999
7b7b7b7d
a2a59595
85858582
82808986
80818181
83808080
807f8280
83808382
817f8183
8080817f
80808082
7f808182
8082827f
82838081
83808083
807f8283
81808183
92919193
8281928e
605e9699
7f7d7e7d
a4a59999
87868282
80818787
81838183
827f7f81
827f8281
8380827f
83828280
837f8182
7f7f837f
83818381
80808380
80827f7f
7f808282
7f7f8283
7f7f8380
8283878a
7a768d90
605fa4a1
797b7a79
9a9ba7a7
77777c7d
7f808988
80827f81
81838080
807f8180
7f81827f
82808381
80838081
8380837f
7f7f7f7f
82838281
81818081
817f7f80
827f807f
81818181
83858988
78798c8d
605ca1a3
7a7c7978
9a9ba7a5
77747d7e
83828988
83818083
817f8182
82828281
81808183
82818183
82818382
8081837f
83838180
80838183
82807f7f
82808380
83837f82
807f8382
76798387
77768182
5a5aa9a6
86857672
84849b99
64647a76
7f818688
837f8281
82808280
83827f7f
807f837f
80818080
7f838280
81808081
82828382
83808282
7f828081
8081807f
7f838180
82827f81
77788484
75778281
5a59a5a9
87877274
83869a9b
64657a77
7f828787
80808080
81828283
7f81827f
81838182
7f838182
83828083
80828082
82828080
82838282
82828280
82827f7f
817f8183
83828281
74718482
61627e7e
52539b9d
82827877
7e7f8d90
64686864
80828988
81837f83
7f838082
817f817f
80818281
80828282
83838380
81838283
807f7f81
80818283
81828283
82808181
8183837f
82818283
75718581
64617d7d
54539b9c
84857979
7e7f8d8e
66676767
7f7f8888
8280817f
7f838381
83808080
827f8081
80807f80
807f7f7f
80808280
7f828380
80827f81
82807f80
8180837f
83807f83
82838280
96978282
6666888b
54528988
98986e70
80837376
65645657
7f828787
83838283
827f7f80
81818383
82828382
83838183
8083827f
7f7f8180
81827f81
81828283
8183807f
837f8280
81828082
8183807f
97968283
6664888b
5453888c
9996726e
81837374
67685758
81828985
7f82817f
80818182
8280817f
7f7f7f80
7f817f80
83828183
8383837f
83817f83
7f80827f
81827f82
81828381
837f8081
81828181
b3b37477
787a8788
5b5e797c
94967774
95947f7f
6568504f
837f8886
8181837f
7f808183
7f827f7f
7f827f82
80838381
7f828183
83838082
81838380
80808380
8380837f
817f8380
7f808381
7f808282
b0b27674
7c7a8789
5e5f7979
92957376
95937e7d
66674f51
81838988
7f818283
82818281
81818380
8083807f
81808280
82817f7f
82828182
83838283
7f7f827f
82828282
837f817f
8083827f
7f818180
b3b56764
8380898c
787b7876
9a9a7e7b
a6a77e7c
65666866
80808886
83838380
80837f82
7f7f8181
83828181
82827f7f
80808383
83828081
8282817f
83807f81
807f7f82
7f838081
83808080
7f7f8181
b3b76665
82838b8b
78797876
999c7b7c
a7a97f7e
67656667
7f818987
837f8281
7f82817f
807f8081
81808182
837f8182
81807f81
837f7f81
8382827f
817f7f7f
80818283
83828081
817f827f
80828180
989a5d5b
7070817e
8a8c7c7d
7d7e9593
b7b59998
68647e7e
81808685
7f837f82
82818380
7f7f8281
7f7f8180
8282807f
83838180
8081837f
7f83817f
7f7f8080
817f8380
7f808283
82818382
837f817f
979a5a5d
6f6f7f7f
8d8c7c7c
7e7e9692
b3b49897
66677f80
81808985
80838081
817f8183
82817f80
82808183
80818180
80838283
827f8183
83837f83
807f8183
8282827f
83817f82
7f838380
80818382
8184605e
59558386
8a8c7272
7373999b
b3b5a8a9
64659291
81808688
81818382
81828182
807f8281
7f838181
7f808183
837f817f
7f82827f
7f808383
82808080
827f817f
7f818281
80838080
8283827f
84825c5e
57598685
8c897172
77749b97
b6b5a9a8
6465938f
82808787
80828181
7f838180
81838383
83808083
7f827f7f
83837f80
82818280
7f7f8281
7f838181
7f83817f
81818283
80818280
7f817f83
797a6364
53567b78
706f6768
5f5e9595
aaacb5b9
64648886
80808687
8283827f
81817f80
827f7f80
81828282
837f817f
83808082
80808383
81808281
827f8382
8082827f
82827f80
83808381
81807f81
7c7a6466
56567a78
6e6f6567
5e5d9496
a8abb8b8
67668885
82808686
82818083
807f8380
80838181
81827f80
837f7f81
83828083
80828180
827f7f80
8080837f
7f7f8082
83807f81
83838382
817f8282
74756a6d
5b5c807d
6868575b
6b6d8f91
9090b3b4
65688081
80818686
8082837f
7f81837f
80838082
807f8380
7f7f7f82
7f808080
7f838181
80818280
83838383
837f837f
827f8181
82837f81
7f7f8280
74746a6b
5d5e7c7f
6a665a59
6a6a9190
908cb6b7
67667e7e
837f8586
80838082
8183817f
83828080
83828181
83818280
81808180
7f818182
807f8282
81817f81
7f817f81
8082837f
81828082
81838283
716e6f6e
64618384
595b6464
6c6c9390
7674b2af
6467827e
807f8785
81838281
817f807f
8081817f
82828283
83807f7f
80837f80
807f8383
7f7f7f83
83838083
7f837f82
8381817f
8081827f
7f818383
70706e70
62638683
595a6364
6c6f9492
7776b3af
64667f80
7f808687
7f838182
807f8182
8080837f
7f828181
7f808282
7f7f8282
8381817f
827f807f
83827f82
82828182
7f838182
7f838083
83827f7f
66687779
635f9294
74726e70
7e7f8b8d
716db1ae
67657f81
83818687
837f8380
80807f7f
7f817f81
82818182
80807f81
80828380
8083817f
80808282
837f8183
7f7f7f80
81828280
81838083
81838080
67677579
62609294
7173706f
817d8e8d
706fb0ad
64667e80
837f8886
83828080
817f8182
83808281
807f8183
80838183
82808280
80818183
81817f81
80838382
82837f83
817f7f7f
83817f7f
80808381
6b6a7174
63638e91
7779706c
74747274
7e7eafb3
66687f81
7f7f8687
837f8383
80828283
81818181
827f8181
81808380
8382807f
81808082
7f807f81
80837f83
83827f81
81828180
82828280
81818283
696c7273
6564908d
7a796f6d
75757475
7d7bb2b3
6768827f
7f818685
82818280
8283837f
7f81807f
83817f7f
81808281
80808082
837f8180
82808182
80828383
8082837f
81838181
83807f82
7f818180
6c6b6f6d
716f8b8a
9a9e615f
7171615d
8688a4a4
67677e7e
81838787
837f8280
82818182
82828183
7f807f7f
81817f82
827f7f81
83818181
81807f7f
81838083
83818383
83818180
81808182
80818380
6c6e6e70
6f708e8a
9b9e5f5f
75735f60
8888a7a5
6666807f
827f8588
8281817f
83837f81
8380817f
82838283
8083827f
8082807f
81818382
807f7f7f
7f81837f
81828380
817f8080
81818180
8282807f
6a6c6b6a
84838f8e
9e9a4f51
71715758
817e9393
67647f80
7f818889
80837f7f
7f7f8383
8381817f
82838181
81808282
817f8380
8083817f
7f808081
8281827f
8380817f
82817f80
7f818181
81838282
6c6a6969
84829190
9e9a5051
72745a58
80809295
64688180
817f8885
807f827f
81818182
82838283
8082837f
807f8082
82818280
81808283
7f817f83
7f7f8382
83838281
7f82827f
80808083
8282837f
6c6f7c7b
96958d8e
96964d50
7c79595c
6c6c716e
65688180
7f818687
817f7f80
7f83827f
81818381
8280827f
80808280
81828282
807f8281
83837f7f
81808382
83818080
81828281
7f817f83
80808082
6c6d7d7d
9495908c
979a514d
7c78585a
6a6d6e72
6565827e
83808689
80808283
837f8281
7f808082
7f7f7f7f
817f8283
80838281
7f7f7f83
827f8183
81818083
80828182
83838181
8382827f
81838281
70728b8b
9d9a8484
918d6263
7d7e5053
5b5b686a
66677e81
7f818785
817f8080
807f7f82
82808182
80828181
7f80817f
82838082
7f7f827f
8380817f
8381837f
827f8083
8383817f
82828180
7f7f8082
70738a8d
9a9d8282
8e8e6662
7e7c5152
575a6a67
6567807f
83818689
81817f7f
81838281
7f7f827f
82838081
82828380
81838181
827f8282
8182807f
7f83827f
81808182
7f7f8183
7f82837f
81828383
827f9492
a4a76c6e
8c8e7779
7a794346
50506e6e
68657e7e
817f8789
80828383
7f828283
837f8081
82818281
827f8383
80808183
8182837f
7f7f8283
827f8083
837f8180
8080827f
7f808280
8082837f
80819193
a3a66e6c
8c8f797a
79784745
4e4d716d
67657e80
81828588
7f828180
7f837f82
81837f7f
83807f83
7f838283
8281827f
7f827f80
82837f80
827f8182
817f7f80
80817f7f
81818083
81818382
82828e91
acad6463
979a8381
85834546
4d50888a
66677e7e
807f8687
83808182
81818181
83808082
82808381
8282807f
807f8283
82828383
83808081
81808080
7f80807f
8281827f
7f828382
8281837f
83839190
acad6563
96978282
82824445
4f4f8887
64668280
81808986
8282817f
7f818283
7f808082
80817f81
82818380
7f7f8080
80838081
80817f82
817f7f7f
80828083
7f7f7f82
82818182
82818082
918e7d79
a9a9676a
89878180
9d9c565a
4d4d9598
6668817e
80808588
83838081
82807f83
80807f83
8282817f
8280827f
7f837f80
81818282
83818082
7f838083
837f8383
7f828181
80828181
83828281
8e917b7d
a8a76a67
898b7f82
9c9f5959
4e4f9594
6767817e
837f8787
82818182
82838183
83838183
81827f80
807f8180
7f80827f
7f838281
7f828380
83828181
83808383
80838081
827f7f80
8182817f
94946d6d
97966d6c
8a888989
b4b6797c
4e4e9793
66658081
83828887
80838081
8280817f
8283827f
80838280
7f7f8183
81837f81
7f838380
817f8080
81828283
7f828083
83838283
83828181
8283837f
95936a69
95976c6d
8b898589
b4b47c7c
4f4e9597
65658281
81828786
81818082
83838183
7f828083
81818181
82838183
82828280
83818180
82838082
7f818080
7f817f82
82827f7f
7f82817f
82817f81
9c9e6763
7f7e7977
87879898
b8b98d8e
4d4f9495
64657e81
83818588
80818280
817f7f81
8382837f
8083827f
83817f80
8383817f
82838380
82838282
8082817f
81838283
82818181
7f7f8280
8383807f
9e9c6366
7e82797a
85859a97
b8bb9090
4f509292
67687e81
83808586
80818182
827f8280
81808183
82838182
83817f83
8180837f
81837f83
83838382
7f7f8183
837f817f
807f8082
837f8381
8283807f
9d9f6c6c
7c7b7677
9692aba9
a7a69699
51518f91
65667e81
807f8985
82838380
827f837f
80827f83
7f81827f
83827f83
80808383
83818181
7f838082
82838382
82837f7f
7f837f81
82818182
8382817f
9fa06a6a
7d7a7876
9695a9ac
a6a59998
514d9091
64677f7e
82818688
7f82817f
83808082
82808081
83838280
807f7f82
8183817f
7f808082
81808080
7f808180
7f818380
82818381
82838283
8181807f
a1a47878
8d8a8082
9597abaa
96949492
4e4d9999
64668180
81808788
80838082
82818083
8183827f
7f7f8081
82838083
7f7f8181
7f807f83
8283807f
837f8082
7f82807f
7f828083
837f7f82
7f838381
a1a17a7b
8a8e8383
9596a9ac
96969291
504e9897
64677e80
81838589
817f807f
81828083
81817f7f
80808083
7f808081
7f837f82
80807f82
7f83827f
817f8383
8383817f
7f7f8180
8082827f
82838180
a9ab7b7c
95968283
908ca2a0
8f8c8f8e
4e4ea7a6
66687f82
837f8788
837f8183
80828181
7f818380
7f7f8183
81838281
80838382
81838082
817f8280
7f818180
80837f7f
7f828282
82808283
80828081
aaa77d7a
97938385
8e8fa2a0
8c8e928e
514ea4a7
68688280
80828885
83818382
81818383
82827f80
7f818083
7f7f8380
7f818182
7f838281
83808183
82808282
8380827f
81827f81
80838180
83828081
9a9c8582
85878f8f
7d7e9795
9d9b9fa0
4e4fb1b4
67667f80
7f818785
7f807f83
8181817f
81808382
83828180
80828180
7f818182
80838381
7f808081
7f7f8083
8182837f
8083817f
83808383
81808280
9a998685
8884908c
7d7b9797
9b9d9c9d
4d4fb2b5
64648282
81838688
7f7f8282
8281817f
807f8281
80808281
8083837f
7f808280
80808080
80828280
7f7f8282
81807f81
7f82817f
83808280
81837f83
a5c30114
e05a3081
00000000
1000c000
10000000
29000000
00000000
9e4b1000
80000000
10001000
3080b080
4080e480
08807880
ae80d880
d8804e80
56809280
9680b280
d6802680
589c2840
00000000
00008000
51529091
acad6e6e
9093696c
87879a99
7e7e6767
918f7271
a3a5a5a4
96956a6d
100e100f
0f111011
110e110e
120f1011
110e1110
11121010
110e1012
10110e11
0f100e0e
0f0e1211
100e0e11
110f1111
4e519390
acad6c6b
94926a6b
8588989b
7c7d6668
90927271
a4a6a7a5
9293696c
110f120f
11111211
10121012
0e11110f
0f0f120e
0e0e100f
11121011
0e120f0e
12110f11
0f100f0f
120f1212
0f101112
6361a4a7
a4a66e6d
8f926f6d
8783a29f
81827977
aaa96165
a3a59090
8d8b888a
0f0e4043
10111011
0e101210
11120f12
10101111
0e0f1012
1012120e
0e121212
10101210
0f12100f
110e100f
1011120e
6463a5a6
a5a66a6e
918f716e
87849fa2
81837875
aaa96562
a2a58d8f
8c8a8787
10114043
1012120f
100e1211
10120e10
0e101110
10120f10
120f1112
11121210
12120e10
0e111012
10100e11
11100e11
7875b0af
92955f60
8b8c8c89
9490a0a0
726f898c
b6b56160
adaf7f7e
74789b9c
11127d79
0e12110e
12110f10
12121212
0e0e110e
11110e11
120f1011
1010100e
0e111012
110f100e
10100e0e
10120e10
7574b0b0
91915f61
8d8b8a8a
94929d9e
6f728a8a
b7b66163
abac7e7c
76749c9a
120e7b7a
10111111
120e120f
1110120f
11100e0e
12100e0f
110e0e0e
0f120e0e
0f121212
0e0f0e0f
11120e10
100e120f
82819995
7d7f5554
74749c9b
92919294
65638583
9c9a7c7c
adad7577
7272a7ab
100e9493
11120e0f
10120f12
100e0e0e
1010120f
12100f11
0e10100e
1011120f
10100e11
1111100e
100f100e
120f0f0f
82819799
7d7d5656
73759b9d
90909492
63638684
9b997b7b
abac7775
7375a9ab
10129594
120e1212
1110110f
0e0f0f0f
12121210
11120e0e
110f1012
0e0e110f
100f1212
0f110f0e
1111120e
0e0f0e0e
8f91726e
6f6e4f52
6c69aeae
9b979293
6a698585
72727f7b
a7a59191
6d6da7a3
0e129594
12101012
0f0e1010
0f100f0f
0f100f12
12120e10
0e111211
1110120e
0f101012
0e101112
10111012
12111211
8f926e6e
6d6f4e50
6a6aaaaa
98989492
66698987
74727c7f
a5a38f92
6b6da4a6
12129692
0e100f0e
10111212
0e0f1211
120f0e11
0f110e11
120f1012
10120f0e
0f0f110e
120f0f10
0e12100f
0f12110f
a4a35354
6e6c6162
6d6da4a4
a1a19290
78758684
65618584
908faba7
898ba4a1
3f408c8a
12120e0e
110f1110
0e0f0e11
1212120f
10121110
100e1211
10100f0f
0e0f110f
11101110
100f0f0e
11111010
a4a65454
6a6d6264
6f6da8a8
a1a09092
77788385
64638182
9190a7a7
8a87a4a5
3f408e8e
12101111
0f110e10
0f10100e
0f0e0e12
100f100e
11120f0f
110f100e
12110e11
0f0f120f
0f10100e
11121011
b3b15554
5f5d7677
8c8b9195
9ea08e8e
898a9091
61637071
7d7fb5b6
989aaeaf
7a797875
0f10110e
0e0f100e
11120e12
1112100e
110e120e
0f11120e
100f1010
0e0f100f
12121210
12101010
12101212
b0b05154
5e5f7875
898c9594
9da08d8c
8d899391
61627170
7d7db7b8
9b9cabaf
797d7877
0f110e11
0f0f1010
11120e0f
0f121012
100f1110
12110f0e
12100e10
1110120f
11100f11
0f0e0e0e
1011110f
98966b6b
5756827f
9b9d7c7c
94947573
85859393
7c7b6465
78799c98
a9abaaae
97957371
0e111212
12100e12
0f0e110e
0f0e0f11
0f120e11
110f1212
0e12100e
0e0e110f
1211110e
0e10120f
0f100e12
95986d6c
57558380
9d9e7c7f
96957273
85849191
7f7f6763
78769a98
aaa9acab
94977172
1011110f
1112120f
10100f11
11111110
0e110f12
0f101012
0e100f12
0f0e0e0e
10121211
120f100f
100e0e10
72709393
4f4e9390
abae6f6c
92936d69
88889899
7d7b6a69
92907374
a7a5a3a3
95946d6a
0f110e11
0f121010
0f11120e
10111012
110f0f0f
120f110e
120e0f10
0e12120e
10101111
10101012
12121212
6e709493
51518f93
aaac6d6d
91906a6d
88899799
7e7c6966
908f7370
a5a7a5a7
93966a6a
0e110e11
1011120e
1111100f
0e101011
110e1210
0e0e0f11
0e0f0f0e
10101112
0f0f0e12
100f0e0e
100f1111
5152abae
6565a7a5
a8a76b6a
908e6f6d
85879fa0
83827775
a8a76363
a2a48f91
8a8d8b87
0e0e3f3f
100f1111
1111110e
0e0e120e
0f101210
1011100e
12121012
0e0f0f10
11110e0f
110f0e12
10111110
5051abab
6261a3a6
a4a46a6b
918e6d6d
8585a0a0
84817676
a9aa6265
a1a19090
8a8b8b8a
12124141
1111120e
100f1010
10120f12
110e0e11
11100f10
0e101210
0f0f120f
11111210
10121010
100e1111
5152afad
7777afb0
95916160
8d8d8c8c
9291a19f
726f8b8a
b8b46260
adae7e7d
76749b9b
0e127c7c
10100f0e
12100f0f
10110e0e
0e110f12
0e0e100f
10111210
1211120e
11110f0e
0f101010
10120e12
5551afb1
7475b0af
9395605f
8b8f898c
9394a1a0
6f708b8a
b5b6605f
acac7b7d
76769998
0e0f7a7d
110e1210
0f10120e
100f0f11
0e12120e
120f0e12
0e111210
120e100e
0e0f0e0f
0e12120e
0f110f10
6b6a9292
80819697
7f7f5558
75729c9f
91929392
65678282
9b9b7f7d
acae7876
7473aaab
120e9695
0e121112
0f0f1112
0f120f12
0e0f1111
0f0f120f
120f100e
120e1112
0e120f0e
0f101112
0e0e110e
6b6e9091
82839899
7f7d5454
73729d9e
92929694
67638382
999b7e7d
adac7777
7373a8aa
11129397
0e0f0f12
100e1210
11101012
100f100e
11111012
0f120f10
110f0e12
100e0e12
0e11110e
100f1112
94956e6e
9092726e
6f6b4f51
6b6aabad
979a9190
6a698787
74707d7f
a5a38e92
6b6ca7a6
0e109592
10111210
120f1011
110e1210
120e0f0e
100e1012
1210120f
0f110e12
1011100f
11111110
12120e11
91936d6f
90917070
6d6c4e4f
6d69aaae
9b999192
6a688789
70727d7c
a7a58e8f
6a6aa4a7
11129393
1112110e
110e100e
0e101210
11110e0e
110e100f
0f120e0e
0f101010
0f0e0f10
11101212
11100f10
abae5c5b
a4a35350
6a6d6564
6f70a4a6
a0a28f91
75768486
61628382
8d8fa9ab
8b8ba1a3
3f418b8e
100e0e12
0e111011
12101111
10121211
10101010
0e0f120f
0e11120f
12100f10
12121210
100f120f
acaa5b5b
a5a75351
6e6d6565
6f6fa6a6
9ea09290
76788687
64618583
8e8faaa8
8b88a1a4
3f408a8e
100f1112
11121111
110e120f
0e12120e
11120e0e
0e0e1211
0e0f1112
110e120e
100f110f
0e0e1010
afaf6566
b0af5554
605e7878
8b899491
a09d8f8e
898a9392
63627170
7b7db8b6
989caeac
7b7d7675
110f1210
10121211
0f0e1012
0e120e0f
0f0f1212
0f0f120e
10121111
11120f10
0f100f0f
0e120e11
b0b06667
b2b15551
5d607677
8b8d9595
9f9e8e8b
8b8a9292
60617072
7d7fb6b5
9899adae
7c7d7876
10120e10
10101111
0f0f1012
0e0e1011
0e0e0f11
0f110e0f
100e1210
10110e0e
100e1210
0f0e1012
94928181
96986d6d
5555827f
9d9b7f7e
95947573
82849492
7d7f6767
7577989a
a8abaaaa
94947172
0f0e1011
0e11120f
100e110f
0f0e1011
11111212
10120e11
1011100f
1010100e
11120e0f
0f100f10
92908182
99956d6e
5656807f
9c9d7b7b
95927471
82869192
7e7e6367
77789a99
a7abaaab
95977175
0e0f0e0e
0f0f1111
11101211
10110f10
0e10120f
0f100e10
120f0f10
10110f12
1112120e
120f110e
6e6f9a96
70719594
5251938f
aeab6f6f
91936c6b
87889b9b
7f7d6a69
92927371
a7a5a7a6
92966b6a
0f0e0e11
12101212
0e0e0f0e
1111110f
10101212
120f1110
100e110e
110e1111
0f120f0f
10120f12
6e709998
70709295
51509292
aaab6c6c
90906d6d
8587989b
7d7b6a69
90917473
a6a6a6a7
95966d6c
110e120e
110f100e
0f0f0f12
100f0e12
110f1011
0e11110e
0f121011
0e120f0f
1110110f
1112120f
5b5a9c9b
5250adad
6262a7a5
a5a66c6c
8e8e7071
8383a1a1
85817576
aaaa6262
a5a28f8e
8b8b8888
0f12433f
100e110e
120f100e
12100e12
0f0e0e12
0f10100f
0e0e0f0f
11100e11
0f11120e
10111011
59589b9e
5054adac
6161a4a5
a8a56b6e
918f706f
8686a2a2
82847579
a9a86361
a2a28d91
8b8a888b
12104140
0f12120e
120f1211
11111011
0e121211
12111011
100e0f11
11101112
120f0e0e
0f11100f
65639b9c
5253adaf
7774b1b3
94915d5f
8c8b8d8d
91929e9d
6f708b8a
b5b86163
adab7e7f
74769a99
0f117c7d
10110f10
0f0e1212
110e1212
1111100f
120f1210
1211100e
0e110e0f
0e0e0f0f
12120f0e
66659f9f
5554aeb0
7875b0b0
93925e5e
8e8c8c8c
90949ea0
7071898d
b6b46060
adac7f7e
76759a9a
11107d79
0e11110e
0e101010
1012120e
110f120f
0e120f11
0e111210
10121211
10100e10
12121011
80839d9d
6a6e9392
807f9696
7e7e5855
71729f9c
91939292
65658582
9b9c7c7b
aaab7579
7473a9aa
0f119793
0e120e12
100e0f11
10121112
0f101011
11100e0e
0e0f1111
0f100e12
0f100e0f
0f100f10
83829f9e
6c6b9392
83839899
7f7f5456
73749b9f
90909392
67648582
9a9b7e7e
aaae7979
7572a7a9
12109795
120f0f0f
0e0f0f0f
0f110e0f
1011100e
0f0e0f12
0f0e120e
1110110f
100e0e11
110f0e12
99969b9c
91926e6e
938f6e72
6f6f4f4f
696baead
97989091
676a8688
71747b7c
a5a78e92
6c69a7a3
0e119593
0e121210
0f121112
120e1012
10120f0f
100e1210
0f101212
0e0f1110
100e100e
100e1210
97989d9d
9192706f
8f91706f
6b6e4e51
6c6cadaa
98989192
67678688
70707c7c
a6a49291
6c69a6a6
0e0e9393
0f110f0f
0e120e11
0e100f0e
0e110e0e
0f110e12
100e100f
100f120e
0e100f0f
110f1110
9d9f9090
acae5c59
a4a35051
6b6d6161
6e6ea8a4
9ea1918f
78798587
61658182
8f8fa7a9
8888a3a3
3f428e8a
110e110e
10100e12
0f10100e
10101210
110f0e0f
100e0f12
0e0f0f0e
10110f0f
0f12100e
9d9d9192
aaad5958
a3a45050
6a6e6261
6d71a5a5
9ea28f8f
75778786
65628182
8f90a8a9
8a8ba3a2
3f418b8e
0f0e1012
12110e10
0e0e0f0e
0e10120f
110f0f0f
0e0f110e
0e0f1011
120f1111
11101112
9b9f8686
b0af6467
b0b15255
5d617476
898b9493
a0a08e8b
8c8a9291
5f62706f
7c7fb7b8
999aadab
7a7b7576
100e0f10
0f100e10
0f111211
120f1110
0e120f0e
0f101210
10101112
120e1011
120f1011
9e9c8989
afad6464
b3af5453
60617878
8d8c9295
a19d8c8e
8a8c9092
5f5f7370
7f7cb6b7
9898afaf
79797677
11111110
0f12120e
1010100f
12111210
0e0e0f12
110f1112
110e1010
0f0f1211
10100e0f
a19e8386
92948382
99996d6c
57567f83
9b9d7d7d
92957375
85869491
7f7e6365
76799a9b
a8a9aeae
97967375
0f110e11
120e0f11
110f120f
0e0e100e
12101210
1011100f
12100e12
120e0f11
0e120e0e
9ea18483
92908382
97986e6a
57548181
9e9c7b7f
96967573
86849393
7e7b6663
79789c9b
a8aaacaa
94947274
0f101110
0f10110f
0f0e110e
0f0f1211
1210100e
0e0e120f
0f110f0e
12111111
0f0e100e
9b9d8282
6d6e9a9a
706e9295
52519291
aeab6b6b
90926b6b
8585999b
7b7b6969
918f7173
a3a4a4a3
9595696a
11120e0f
12121012
0f0e0f10
1011120e
10110f12
110e0e12
11121210
0f12100f
100f1111
9c9a8281
7071969a
71719595
514f9291
abab6e6c
94926c69
87879799
7f7f6767
8f927471
a6a6a3a6
94936c6d
1110110f
0e0e0e12
100f0f0f
120e120f
0e120f0e
120f0f10
0e0f1010
100f120e
0e111210
91947f81
5a5c9c9c
5451abac
6362a6a3
a4a46a6c
918e706d
8584a29e
85827575
aaa76364
a5a38e90
8d8d888a
11104040
0f10120f
100f1012
120f1111
0f101111
100f0f10
11120f0f
1112100e
11111110
92927f83
595c9e9c
5353acac
6165a3a3
a8a86e6a
8e906d70
8786a29e
84817976
a9ab6461
a5a5918e
8a8c8b8a
120e403f
0e121010
11111110
100f100f
110e1210
1212110f
0e101111
11101212
11121012
8a867477
67639c9d
5552adb1
7674b2b2
94955d61
8b8e8c89
91909ea0
7372898d
b6b86362
adab7b7e
7478989a
0f127d7c
0f0f1110
0f10100e
10100f10
0f100f0e
11121212
120e1111
0f0f1211
110e110f
898a7577
64659b9b
5153b1ae
7674b0af
9295615f
8c8c8a8d
91939e9e
71728a89
b7b8635f
adaf7c7c
7478999a
110e7b7d
0e0e1210
1211110e
0e100e10
0f101111
0f101010
0f111011
11110e0f
0e0e0e0e
87846765
8384a09f
6c6a9194
83839998
7c7f5854
71759c9f
94939595
63648583
98987f7b
aeab7877
7373aba8
10109796
110f1110
0e0f0f10
0f120f12
12100f10
11101012
120e1110
0f0e1211
120f0e11
86846768
8380a1a1
6c6e9190
81829697
7b7e5858
73759f9c
92949292
63668682
9c9b7e7d
acac7879
7372aba7
10109797
120e0e12
10110e10
1211120f
0f0f0e0e
0e10120e
0e0e0f11
12120f10
0e0e0e12
8283595c
96999e9e
9192716f
92936e72
6e6c4e50
696caaab
979b9092
68688689
74747e7f
a5a4928f
6d6aa6a5
110f9696
0e0e0e0e
110f110e
10100e0e
120f0f0f
0f0f100f
12120f0e
0e110e0e
10111111
85815c5d
98999b9b
94916d6e
8f8f6f72
6c6f4e51
6a6daaad
97979490
67688986
74717e7b
a6a59290
696da5a3
12129393
0e110e11
0f0f0f0e
110e1012
11101110
0f0e100e
11100e10
100f100f
0f0f0f12
80825d5c
9c9b9091
abad595b
a5a55352
6b6c6563
7171a7a8
a09e908e
75788686
62618485
918daaa7
888aa3a3
3f3f8b8b
11120e10
10110e11
0e111010
120f110e
1212100f
0e0f120f
1110110e
0e12120f
81835d5d
9d9f9192
aaae5c59
a3a35350
6e6d6361
6d71a6a8
a29f9090
78798686
61618285
8e8daaab
8b8ba5a5
433f8d8e
0f10100f
12100e12
1210100f
12100f12
11100f0f
100e1210
1011100f
0f111210
77736463
9c9d898a
afb16765
afaf5253
5f607577
8c8b9491
9ea18c8b
8d899490
605f7072
7f7eb4b7
999bafab
7a7d7876
1212120f
110e110e
110e110e
120f110f
110e0e0f
1212110f
10110e10
0f12120f
74736562
9e9d8a89
afae6765
b2b35153
61617478
8d899592
a1a18d8f
8a899392
62627171
7d7eb7b7
9b9aacad
7c7a7578
1010120f
0f0e100f
120f110e
0e0e0e12
110e110e
0f0f100f
12120f0f
0f111111
68686b6c
9da18387
92938184
96956c6e
56578281
9b9e7d7e
96927573
83829190
7c7f6465
76799c98
a7a9abad
96937571
11111210
0f0f1211
12121012
0e120e0f
12120f0e
11121210
12120e12
0e100f0e
66676c6b
9d9d8683
90908382
95996c6a
5854837f
9d9b7e7c
96967173
86869091
7e7d6666
76759b99
aba8aaac
95947173
1012100f
12111012
0f120e11
0e0f0f0f
12120e10
10120f0e
0e12100f
0e11120e
5d5a6d6c
9d9e8483
6d70979a
70709595
514f938f
abae6e6d
94936b6b
8885979b
7d7c666a
8e927473
a5a4a6a6
92946c69
10101112
11101011
12101112
1011110f
0f0e1211
12120f10
0f0e0f11
11111212
5b5c7070
9c9b8182
71709698
716e9394
4e4e9092
acaa6e6e
92936c69
8786989a
7c7d6968
8e8e7371
a3a7a4a3
96966b6c
12120e0e
120e1012
11111011
110f110f
10100f0f
120e0e11
0e0e1110
110e1210
605f7776
94907f81
5b5a9d9d
5153aaac
6264a3a3
a6a46c6a
8e906f70
87839e9f
84847878
aaaa6262
a2a58d8f
8e8d878b
0e104041
11121112
0f0f100e
0f101211
100f100f
0e0f1210
100e1211
0e0f100f
605c7879
90928383
585a9f9d
5452aead
6563a4a5
a8a76c6d
8f8e6f71
8386a19e
82857579
a9ab6363
a3a28e8f
8c8d8a88
12124142
0f0f0f0e
10121212
0e0e0f12
11120e0f
11100f11
0e0f100f
120f0e0f
65657373
8a897673
63669b9e
5455adae
7774b1af
94935d61
8d8d8b8c
92939f9e
72708c8b
b5b7635f
aeaf7d7d
77749a99
0e117b7c
12101110
0e121212
1112100e
0f0f100f
110e1210
1011120f
10111111
66637172
8a897777
63679b9d
5252b1af
7575b0b1
93925e5d
8e8e8c8a
94939fa0
7072898d
b6b86162
acac7f7c
7476999b
100f7d7b
0f110e0f
0e121111
12111212
0e121112
10110e0e
0e0e100e
120e120e
6d6d706e
87856866
80839ea0
6c6c9493
807f9997
7b7b5454
73759b9b
91909395
67668284
98997c7b
abae7778
7575a8a9
11109795
0f0e110f
0f12120f
10121112
0e0e120e
0f0f110f
1111110e
0f111210
6c6d716d
87866467
80809da1
6e6a9390
82829699
7d7f5557
71729d9d
90939495
64638283
9c9c7b7b
adae7576
7472aba8
0f129793
0f121210
0f101212
0e0e0e0f
0e101210
11111010
0e121010
0e0f100f
6d6d6968
81845c5b
98969e9e
9595716f
90927271
6c6d5050
6b6daeaa
98999394
67698887
70747e7e
a5a38f91
6b6ba7a4
11129293
12120f11
0e11110f
0e100e10
11121111
12110e10
0e101012
120f0f0f
6c6c6a69
82815b5d
999a9a9b
91946e6f
90917172
6b6c4e51
6969abad
9a9b9090
68698585
72717e7d
a4a7918e
6c6ba7a7
0e129495
11101211
0f120f11
0e0f1210
1110120e
0e0e0e0f
1212100e
10111111
78767e7c
7f835f5c
9b9d9393
aeaa5b59
a6a35053
6b6a6364
6d6fa7a6
a19f8f8f
75778686
62638182
9191a7aa
8889a1a4
3f408c8e
100f1211
0e10100f
11120f11
0f121110
110f0e11
0e100e0e
0f0e1112
79767a7a
83805d5e
9d9f9494
aeac5a5b
a5a65252
6c6c6265
6f6da4a7
9fa0918e
78798483
64638581
8e8fa8a9
8788a4a3
40438e8d
0f10100e
100e1011
100f0f12
0f12100f
1210120e
11120f0e
110e0f0e
74718e8b
75776365
9f9d8989
b1ae6363
b3af5352
61617874
8c899494
a09f8d8c
8a8c9490
63626f73
7d7eb5b7
9c9bafac
797d7574
1210120f
12110f12
12121112
0e0f0e11
100e1111
0e101012
10100f0f
70738c8b
77766262
9d9f8786
b1ad6467
b1b05154
5e5e7574
8a8c9391
9d9f8e8f
8c899191
61636f72
7c7cb4b7
9999acac
7d7c7778
0f10100e
0e0e1110
100e120e
0e11110f
0f100f0f
0f0e100f
110f1211
6d709193
66686b6d
9e9e8787
92938183
98956d6b
54588382
9c9f7d7e
93947575
84859390
7d7f6363
75769b9a
a7ababad
94947374
1012110e
120f0e10
1210100e
120f100e
120f1011
0e110f0e
0f110e11
6f6d9293
6866696c
9d9e8786
92938282
99996a6d
55588181
9c9c7b7c
95957472
85849093
7c7c6363
78769c9a
aaa8adaa
96947575
0e0f0e0e
120e0e0f
0f100e12
0e0e0e0f
0e100f11
10101210
0e101210
6a689090
5c5c6c70
9b9c8381
6d6e9797
706f9294
504f9292
adaa6e6d
90906c6d
85879897
7f7d6a66
90917073
a6a7a6a5
93946a69
0f121011
11120e0e
0f111212
0e0e1010
110f100f
0e111012
100f0f12
686a908d
5d5a6e6c
9b9e8184
71709a98
70709395
51518f93
aaae6d6c
94916969
87859b9a
7e7d6666
8f8f7072
a4a4a6a5
94946a69
120f120e
0f100f0e
1012110e
0f100f0e
11100e0f
100e0f11
110f0f12
7b7b7d79
5c5f7779
9292827f
5b5a9d9c
5450aead
6163a4a7
a6a66d6b
8e926f70
8784a29e
83837676
a8a76465
a3a18e8d
8d8c8a8a
0e0f3f42
11121112
100e1011
0e0e1010
1210120e
0f110e10
11111211
7c7e7c7c
5d5f7576
92938081
58589b9f
5352acab
6265a6a5
a6a46a6a
90906d70
87839ea0
81837979
aba76163
a2a4918f
8d8d898a
11104243
110e0e10
0f0e0e11
110f120e
10110f0e
0e11100e
0f120e11
8d8b696b
65667072
88867774
66669f9e
5355b0ad
7475b1b1
91945e5f
8c8d8d8c
90929da0
726f8a8b
b6b56060
aeaf7d7e
77789a9c
1210797d
0e120e12
100f0e10
0e100e0f
1111100e
10110f12
100f1110
8c8d6c6a
66667174
888a7677
66679b9f
5453aeb1
7678b0b1
91945e5f
8f8b8a8a
9093a0a0
72738b8a
b6b46063
abab7f7e
7578989c
110e7c7b
110e0f0e
110e1010
110f1211
11100f12
1212120f
11111112
93956566
6a6a6e70
86866768
83809d9d
6b6a9492
83809996
7e7b5555
71749d9e
92949293
64658682
989c7b7e
acaa7778
7272a7a9
100f9595
0f11120e
0e10120e
0e110f10
110e1112
0e0e0f0f
0e100e12
95916464
6c6c716e
85846868
80819fa0
6c6d9494
7f809799
7b7e5558
74749f9f
90909395
66638386
9c9b7d7f
aead7679
7172a8a8
100f9493
0e0f1010
120e1010
0f0f120e
1111110f
10121110
0f0f1211
8e906c69
6c6e6c6b
83815d5b
999a9e9e
92947170
938f6f70
6c6f5151
6c6dadaa
9b9a9393
68668786
71737f7f
a4a5908f
6c6da6a5
0e119496
1011110e
0e100e11
0f0f0f10
110e0e0e
10100e10
11100e10
8f8d696a
706d6a68
85825a5d
97969a9a
95926d71
93907171
6d6d5150
6b6daaaa
9b989092
68688587
70707b7e
a4a38e92
6a69a3a3
0e0f9595
11101111
100e0f0e
0e121111
0f120e0f
120e0f0f
12121011
7d7b7a78
75777d7a
82805e60
9d9b9290
acad5c5b
a4a75054
6c6c6363
706fa5a6
a09e9291
76788785
65648181
8f90a7aa
8b89a2a5
42428d8d
10120f12
0e120f0e
0f120f10
11121112
100f0e12
100e0e12
7b7c7a79
75787b7b
7f835c5f
9b9c9091
aeaa585c
a6a55250
6d6a6264
716da5a6
a1a29191
78788585
61628182
8d90abab
8989a4a4
3f3f8b8d
120e0f0f
0f120e0e
1211100f
110e1112
100f1111
110e0e11
6a6d7a79
72708c8c
76756466
9b9b8788
aead6765
b2b25351
5e5e7874
8b8b9191
9fa18d8b
8d8c9190
62627072
7e7fb8b5
9b98adac
7b7d7477
0f100e0e
1011100f
12101111
0e120e0e
120f0f0e
120e1111
6b6c797b
72738c8b
73756264
9f9f8689
b1b06364
b0af5251
615d7778
8a8b9491
a19e8f8e
8d899394
62616f71
7b7db6b6
999bafaf
7a797577
0e100f12
0e0e1012
1010100f
0e12120e
0f0f0e0f
100e0f12
65638485
70709593
64686c6a
9d9d8387
92908382
99966d6d
55558383
9b9b7c7e
95947272
83849093
7d7e6466
75759999
a7aaaaab
94947371
1111120f
110f0e0f
120f1211
100e0e12
1011110e
110e100e
66668584
6d719492
66656969
a09f8583
90918384
97956e6d
58578080
9b9c7f7f
96927371
86849193
7d7d6764
77799899
a9a9aaae
96977372
1211100e
10110e10
12110e12
11101111
0f121211
120e120e
