a5c30114
807e0c02
00004000
40000000
b4000000
77000000
00000000
ef444000
fe800280
0fa01b58
3e6ae460
c47ea874
2492c488
e2a67a9c
acba22b0
d0cee6c4
f2e2acd8
9cf6f2ec
86873300
00000000
00000000
30303639
58583a3c
9a9d7e7b
b7b6aeb0
aaacb4b4
8e8b9091
93917578
c2c1a1a0
a7a7b0ae
9a999795
7e7d8b8e
65676465
8d8f726f
6f708988
72726361
8c8b8f91
51507877
4b4c4b4a
52525455
55525050
31313837
56563939
9c9d7d7e
b9b6b1b1
acadb1b4
8c8d8f92
92947774
c1c3a1a0
a7a3adaf
9b999694
7e7f8b8e
69666164
8c90736f
7170898a
71746561
8c8d9190
50507578
4c4a4c4a
514f5251
5554514f
51535052
696c5b59
9f9b8787
ababa7aa
9a99a2a2
8d8a8c8e
8787787a
acac8f92
a9aa9fa3
b4b5a4a4
9796a4a3
71727675
837f6b6a
96958788
b2b19c9a
a3a2b9b9
56557778
5d5e5255
595a5f63
51504d4e
53515254
6b6c5c5a
9e9e8584
a9aaa8a8
9b99a2a2
8a8e8c8c
89887a79
aeaa8f90
a6a7a2a3
b4b5a4a5
9695a1a1
72747778
7f816869
96978484
b5b49b9d
a5a4bdbb
5655777b
5c5d5153
5a586361
52534e4d
898a7478
9996928e
abaea0a1
a3a3b0af
7c7e8e8f
7a797a79
76737878
94947c7b
aeaf9d9d
c2c4b3b3
8f8da9a6
62636967
9e9e7c7e
9191a1a1
6e707370
6b6d6c6c
62626464
77775f60
70728181
6f6d6866
89897676
95958f90
adaba19e
a4a7aeb0
7f7c928f
77787776
73757878
97967c7c
afb19c9d
c5c5b4b5
8c8da6a9
65656a69
9b9d7c80
91919e9e
6f6f7174
6e6d6b6d
60616163
79795e5d
74737d7d
6c6c6566
acad9e9d
9d9dabab
99979da1
75748484
8d8b7a78
91949a9e
67697877
90917a7b
ababa2a1
9ea1a5a2
9799a8a8
8f907c7f
c6c3b0b0
8e92b3b3
69676e6d
6464625f
666a696a
a09c7c7e
84859b9e
67696b6b
adaea09d
9a9ba8a8
979b9fa0
75758685
8d8c797a
90939c9a
67687a76
91927e7e
abab9e9f
9e9ea4a6
9699a8a9
8d8d7c7e
c2c3aeac
9291b3af
65676a6c
65686261
676a6768
9e9d7f7c
84869d9b
6668686b
babab0af
8e8ca5a4
9b9da09f
8c899594
8f918789
989a9e9e
6a6a8784
75756b6b
a19eaaac
6d708989
8b8a9393
a9a78487
cbccc9cb
7d7aa7a5
5f626061
6d6d6663
7675767a
bab68f91
928eb1b3
60646e6d
b8bbadad
8e8ca8a8
9e9fa3a3
89899493
8f928a87
9b989ea0
6d6c8783
75746b6d
a19fa9aa
6e6d8987
8b8c9495
aaa98688
cdcfc8ca
7a7aa8a7
63625f60
716e6265
78747679
bab6918f
918fafb0
60626a6d
a7aaacaa
73728f8e
a0a2a2a1
95969c9e
93918f8e
a8a7a1a3
7b789799
5553605e
9194aeab
524e7572
6d6e7674
a6a67a7d
b0b2bebb
5f5d8b8a
64635b5b
89887773
93939090
c7c4aaaa
8387b1ae
4b4a5758
a7a7aeaa
73729191
9f9f9fa3
9896a09e
92938c90
a8a8a0a1
787c9798
55545e61
9194aead
4f4e7271
6f6b7573
a4a57979
afb1beba
5e5d8b88
63655b57
87867375
91949091
c4c3acad
8786adb1
494a5757
9d9ea1a0
79788986
a09da8a9
93939796
95989192
a6a69f9e
7a7d9796
393a5253
9498adae
5454777b
5857605f
86876d69
87889192
52527371
71725859
9c9c8789
a8aca5a5
b6b79ea1
7c7da4a3
57585f60
9e9a9d9e
7876898a
9e9eaaa8
93949996
98959291
a3a39f9d
7c7d9998
39395252
9496adae
57557877
56595d5f
87846a69
89889092
54527475
71715a58
999a8885
a8aaa6a4
b3b79ea0
7c7da3a2
5b5b605d
9d9ea39f
8f8c9998
9597acac
82808688
95948689
a9a69d9d
8585a19e
43415b5d
a8a6b3b5
77749391
595b6265
71706666
74777678
5b5d7175
74726061
95988686
acada1a1
93948d8e
73738a8a
6d6e6965
a09ca1a2
8b8d9998
9796acab
81818586
94938787
a6a99d9c
8584a09e
42415a5b
a9a7b4b2
74759394
59586264
71706769
77747775
5e5b7371
74726362
94958687
aeac9fa0
96969191
71728889
716f6967
a09fa1a2
9f9ba0a2
8d8caeac
73707474
a6a68f8d
b2b4b0ac
888aa8a5
55586564
a5a6a5a5
86869896
72737471
7f827f7b
89898581
6b6f8884
6d6e6564
84887b7d
a3a49295
7c7d6a6c
82818688
85877d7f
a3a19fa2
9f9e9e9e
8c8cafaf
70727374
a5a78e8c
b1b2adaf
8988a5a6
56586565
a3a7a6a8
82839696
71737273
7f817c7c
8a878481
6d6f8784
6d6c6764
87857d7b
a3a49291
7c7c6a6a
827e8787
85887f80
a5a5adad
95979a9a
9292918e
9e9d9795
9c9da7a7
5e5e8989
33333f3d
66694745
86868382
7f828283
8b8a7b7f
9c9c9799
98999898
72708d8e
65636365
807d706f
9a9b9290
63675d61
76777370
7a7d7474
a2a3adac
96959a98
908e9291
9e9e9796
9c9aa7a4
5f5f8886
33334040
65684846
86878484
807e8282
8b8c7b7b
9d999899
999b989c
6f738d8b
64656164
817e7373
9d9b9192
6365605d
77767271
7d7e7775
a5a7b3b2
8286898b
8887807e
9a989496
a1a4a8a9
67669796
3b3b4a4e
63654f4c
5f616d6b
6566595a
a5a58c8e
9693aeb0
56577478
61605454
80827b7c
9c9a9b9e
7e7aa1a1
6f6f6a6a
80807e7f
6d717275
a5a8b2b1
82828a8b
888a7e7d
979a9596
a2a1aaaa
66669797
3d3a4e4d
64644f4f
60636d6c
6565585a
a6a58f8e
9294b2b2
53557676
62625458
7e817b79
9e9a9a9c
7e7b9d9d
706d6a6a
80837f7d
6e717473
acabb6b6
6f708582
8e907371
acaea6a5
adaeb3b6
7270a1a0
52555a59
7c7e6f6c
5e5c7a7a
5e5e5153
77777574
72727a7d
55536d6c
66695b57
95928a8d
aeada9ab
9da0b7b6
74758384
77767172
64646667
a9abb6b2
73718384
8c8c7072
abada3a5
abacb3b6
716fa1a0
51545b59
7b7c6d6d
5d5c7677
5c5d5151
76747173
74747d7c
55546a6b
67695758
95948c8a
abada9a8
a1a1b7b7
74738785
77747472
60606867
6d6f5c5c
a4a48989
79789d99
4f4c5655
55514c4f
7b7e6360
86879093
6a6a7578
94938588
807f9794
9a9b8d8d
a6a6afaf
77738a8c
5d5b605d
5a5a5753
5e605c59
7d7d7675
726f8585
75777271
878a8c8c
6d715c5e
a7a68a89
797c9999
504d5755
52534e4f
7c7a6261
87869191
696c7777
91928889
7e809394
9c9e8d8c
a7a5b0af
74738e8a
5c5d5d60
57585556
605f5a58
7e7f7275
706e8788
77736e72
8a878a8b
6c6c5957
a6a88688
75759f9e
56545655
6b6f6669
86857977
807f9698
595a6768
8d8d7675
807e9193
97978384
9796a5a5
716f7e81
6f6f6868
61606d6c
50525054
716f6566
5f626f6f
8588726e
9b97a19e
6d6f5859
a8a68987
7679a1a2
56545658
6c6b6966
8584797b
7e7e9497
585a6868
8c8f7777
7e7f9293
94978787
9495a3a3
706e8180
7070686a
5f606f6e
4f505050
71716966
62606f6e
88867270
999aa09e
78767574
a7a58789
8585a5a4
6e6e6c6b
6e70797a
7a7a7070
85858d8d
5f606d6e
8c8d6d6c
83828a8c
80828b8d
797d7d7e
98998a8a
96989c9e
7376888c
5454615e
52525051
5d5e615f
97977a79
abaeb1b2
78767275
a5a38788
8282a3a3
6c6b6c6a
726e7a79
77766c6c
86868b8e
5f606c6e
8d8e6f6d
84858c89
81848c8b
7a7d7e7c
96968888
97989d9e
77768b8b
5354625e
53524d50
5f5f6161
99977a7a
aaabafb1
6c6e6b69
94937878
8b8da1a2
51546c6d
4d4f4c50
5f5e5355
8a887375
82838e8c
88896c6b
7c7d7f80
96949797
86878c8d
a09d9290
a7a6abaa
797c9495
4d50605f
4e4a4c4a
6a6b6867
9d9c8483
b0b1aead
6e6d6869
93967977
8e8da29e
54526c70
4c4f504c
5c5c5151
87887472
82838d8f
8b876d6e
7d7e8381
96979898
87868f8c
a0a09494
a6a7abab
7c799294
504f5e60
4a4d4c48
69676769
9f9c8385
afb0b1b1
63656363
84866a67
8e8ba1a3
57546d6a
68685559
79766b6c
908f8585
7275898b
73705757
6a6a696a
96999492
88868c8e
9c9b8e8e
a8a8acab
7c7f9798
55526a67
4f4f5151
7c7a7e7b
8e8d8788
9e9f9596
62626462
84886968
8b8ea4a2
5553696a
67665657
76796a6c
92928183
7375898c
71725655
6769676a
95979494
89888c8d
9b9c8e91
a8a8aeac
7d809696
5255666a
53535255
7a7c7c7c
8c8a8488
a19d9997
5c5c5253
7a7b6161
9694a3a4
6a6a7b79
787b706d
6d6f7272
86877876
7979878b
6d6e4b4c
66696b69
91948c8d
83838687
999d8d8b
9fa1aaaa
7b7b8d90
6465706f
63606566
93949e9f
74717d7f
85847573
5c5b5352
79786360
9292a4a5
6b6b7a79
7a7b6f6d
6f6e7071
85887677
7a79878b
6c6f4d4a
686a676b
93938c8e
81828885
9a9b8e8d
9e9faaaa
7c7c8c90
64636c6c
60646465
95939d9e
73757f80
83837376
6b6b6663
75786a6a
9697989a
80818a8a
8d8c8283
71708182
71736968
7a7b7c7f
72745351
7f7c7675
8c8d8d8e
83828584
96988b8a
95939e9e
7271807f
706e6e6e
7c787878
9e9ea5a6
66667a7c
67675b5c
6b6b6366
7774696d
94979798
817f8989
8c898284
6f718380
72726b6c
7a7a7e7b
74735451
7d7c7576
8f8e8d8d
83838784
98998d8c
9595a09f
7473837f
6d706c6a
7a7b7477
9c9aa7a6
69667b7e
68685d5b
8a878185
76777f81
a09e9292
91949f9b
85818a8d
67657a79
66666361
6d6b7074
9a9c817f
97999a9a
86878a8b
7d7e8282
8b8d8581
80808b8b
57586a6a
716f5c5d
92948786
9c9da19e
71718688
5a5b5959
87898583
78748281
9e9f9192
90909e9c
81818a8b
67637a7b
65666563
6e6e7471
9c9a7f80
9b9b9c9c
87878988
7e7c8180
8f8d8385
807c8a8d
5a596666
6f72605d
92938685
9e9fa09f
70718785
5a59595d
8f8f9092
6a697e7c
a5a28d8a
a3a3aaad
85889899
706e8480
6c6c7272
595a6c6d
b8b9acac
b7babab9
72757a7e
6b6a7371
77767172
69677073
48465554
70705253
a6a99697
93928a86
7f7c918d
52506263
8c8d9091
6b697c7e
a5a38b8a
a4a1acaa
84889695
6f708281
6b6d7471
5a596c6b
babbaeae
bababdb9
74757b7b
6c6b7374
77767074
66657370
46475354
73725453
a7a69796
91918987
7b7f8f8d
4e516061
90908889
696a817f
79756565
95969698
625f8183
6b696364
7b7b7a7b
999d8c8f
c1c2b3b1
cac8cfcd
66686c70
5d606b6a
6d6b686a
65656c6d
54505b59
72745956
aaac9796
96938484
80829694
605e6d70
8e8d8889
6667827e
78766263
99979797
6261837f
6a6c6461
7d7c7b7a
9a9a8e90
c1bfb1b4
cbcacfcf
67686d6f
61616867
6b6d696b
69656f6d
52505858
72745559
aaac9694
92938285
80819493
62626e70
81807b7c
53537577
726f595b
97959e9a
615e8082
5c5d6160
6a686663
8e8f7d7c
bdbaa4a6
cfd0d4d2
b2b4c5c2
b7b5afb0
a6a4afaf
87858c8d
8181787a
54536d6f
58544346
8e8d7f7e
7b7e8d8d
6e6d7376
7f827b7d
56577578
72705b58
98959e9d
5f5e8380
5e5f5f5f
69676767
8e8b7d7b
bdbca5a7
cfcfd2d4
b2b0c1c5
b5b4b1b0
a8a8afaf
86888e8b
81817b7a
54556b6d
58584746
8d8c7d7e
7a7e8d8e
6f6c7375
82807574
5e5d837f
7e7c686a
9094a3a3
5e5e7f7f
625f5f61
62635e61
72746766
abaa898b
bdbcc2c5
9d9eb0af
a7aa9fa0
b2b1b3b4
95949e9f
807d8686
3d3f5d60
54543638
908e7f7d
81848789
8f8b8689
827f7374
5e607f7f
7b7c6667
9090a3a4
625e7f7d
5f616261
66636062
71746969
abab898c
bdbec3c4
9b9caeb0
aaaa9e9f
b0b1b3b3
93969ea0
7f7d8485
3e3d5f5e
56573834
8f8e7f7c
81828986
8d8e8588
a5c30114
802a0ce2
00004000
40000000
d6001000
27000000
00000000
97ce4000
fe800280
0fa01b58
7a6a3260
d87e2c74
c4922288
daa6ca9c
80ba90b0
9cce64c4
bae26cd8
e8f6a0ec
14666800
00000000
00000000
31323736
5f614043
a1a28584
b4b7b1b0
a4a5aeb1
88869290
95967c80
bbbfacaa
a1a3aaab
98969896
78788786
6a686665
8b8e7676
6f6c8184
7a796668
88848e8e
50526c6d
4d4e4b4d
52525353
54585250
32303436
5e5f4141
a1a28486
b7b7b0b3
a5a6b0b0
87848e8e
95997c7e
bdbbacaa
a2a2acad
99959598
79778886
6a6b6664
8c8a7a76
6e6c8282
7b7b6568
84849191
51516f6f
4d4d4c49
4f525050
54545153
54545050
73715c5e
a2a0898d
a8a6aaab
99979e9f
87898d8b
8b8a7d7f
aaab9897
a6a6a5a5
b2b3a9a9
8e90a2a1
71707473
8081706e
98988a8a
b5b6a09f
979ab5b7
5656706e
5b5e5756
54555e61
52535050
56555152
74725d5c
a29e8c8b
a8a5aaa7
98959d9f
88888b8c
898a7d7f
a8a79598
a8a8a5a3
b1b0aba9
8d8ca19e
71717577
83816d70
99958b89
b4b7a3a1
9897b4b4
54557172
5d5b5858
56555d5e
5553504f
89897d7c
989b9293
afaca1a3
9f9faead
7d7b8a8d
777a7879
75797875
99968286
b2b0a2a2
c0bdb5b9
8584a4a2
5e5c6564
77746160
7c7c8184
585c6e6b
83806969
a2a19795
7a796764
6d6e7e7e
6e6e696a
8b8b7b7b
979b9491
adada1a1
9fa2adab
7d7a898c
79787a79
76797478
9a978386
b3b3a3a2
c0bcb8b5
8387a0a4
605c6465
78766162
7c808485
585c6e6e
827f6768
a1a29599
7d7d6467
6f717d7b
706e6669
adada1a0
9d9ca6a5
93959fa0
97977e7e
979a9fa1
93909391
a2a29899
898aa2a0
aba8a3a1
9a99a3a2
9493a6a7
69667977
78796b6f
7d807b7d
66637776
7d7d6c69
9c9b8b8e
9d9f8587
7f7d9694
6766696a
aaaaa4a0
9c9ba7a8
93959f9e
97957f80
9696a3a1
91939392
9ea29697
898aa0a1
aaa8a3a2
9b99a0a1
9390a5a9
69677877
78766c6b
807d7f7e
63637578
7c7c6b6d
999d8e8e
9f9c8586
7d7c9598
67666b6a
b5b5b2af
8b8c9e9f
9b999f9e
a6a4918f
88879897
87877f81
a1a29895
9191a2a3
989ca7a6
696b8281
8a889397
797a7c80
8d908985
91908d8f
6a67817f
74726565
96968484
b6b79b99
8688a9ab
61606a69
b2b3b0af
8b89a29e
999da1a2
a5a4938f
8885999b
88887f7f
a0a19896
9090a3a5
9a9baaa9
6a6a8182
8b889596
7d797c80
8d8f8988
908d908e
6a68827f
74766865
96958583
b6b89999
8889a9a8
63646869
a1a4adac
72738787
9fa2a2a3
aeae9c9f
72748b8c
94947874
afb0a9a7
9494a9ab
8c8ca5a5
4a4b6b6a
71717271
8f8f7b7c
9799a1a2
77768784
6e6d6f6e
85827171
93958e8e
bfbfb2b2
7a7ca3a4
4e4d5353
a3a3acab
72718a87
a1a0a1a1
aaad9c9e
75748e8b
97947576
aeaeaba9
9094a9a9
898ca5a6
4b4b6868
6d707272
8f927d7b
9a99a4a4
77758585
6d6b706e
8385726f
97968e8d
bfbfb1b2
797ba3a3
4f4b5556
99979c9e
75768383
9b9aa6a9
92929694
9598938f
a0a29fa0
706e9194
35354b49
8e8ca9a6
52537170
5c5c5c5e
8a897572
81829497
57566b6a
7a785f5e
a3a18b8b
a4a5a6a3
afb2a2a4
74759d9a
5d5b5d5d
96999f9c
76768183
9c9ca8a6
8f909698
97999091
a1a1a2a1
716f9392
37374a48
8e8ca9a8
56546f6f
5d5d5c5d
888c7276
84859794
56566c6a
77775d5c
a2a18a89
a5a4a6a3
b0b3a4a6
76789b9d
5a5b5c5c
9c9ca0a0
8a8d9494
8c8ca8aa
7e7e8484
97948c8c
a7a8a19d
79789d9e
3e3d5151
a1a4afb0
77748a8a
5e5f5e5d
75736f6e
73767977
5f5c6d70
7e7e6365
999b8987
acaea2a1
90918f92
70718284
75746b6a
9d9c9e9e
898d9798
8d8faaaa
807d8583
9797888b
a5a69f9f
79759c9d
3e405555
a0a0aeb0
7777898a
5d5c5d60
72736c6c
74747679
5f5c6c6c
7d7c6663
999b8888
abada2a4
91909190
6f6d8282
72736969
a0a3a3a0
999aa0a1
8483adab
79787071
a9a99595
afb1b1b0
7f7ca3a7
5252605f
a29fa4a7
8b8a9392
73766f6e
7f7e7f7d
8a878384
696c8180
73746464
898c7f7c
a6a49795
827e706e
80808685
8a8b7f7e
a0a2a2a0
9b9aa19d
8684abac
78786f72
a9a99692
b1b2b0af
7d7ca7a4
5554605c
a3a2a5a6
8a8c9291
77746e71
827f7f7d
86898583
6a698181
74756868
888c7f7b
a5a49698
817e706e
80818786
8a898182
a0a4aeab
93969a99
91948e91
9e9f9a98
9795a4a3
56577c7e
39373a3c
706f4e51
82858483
8b8a817f
90918080
9d9d9897
95999c99
6b6d8286
6668635f
82837275
9e9c9291
67695f62
78797375
7d817977
a0a4aead
97939797
9191908f
a09f989a
9899a4a2
5357807f
363a3b3c
6c6d4e4e
85858283
8a8c827e
8d8d8180
9b9d989b
97969a98
6d6e8685
69696162
84817571
9f9d9595
69665f60
79767373
7f7d7875
a09daeb0
83818b89
8b8b8182
9f9c9396
a0a1a8a4
62608a8e
403e494a
65695455
61616c6b
716f5f5b
a6a89395
8f8fa8a7
56536c6e
6a695b5b
87867c7b
9e9f9a9e
77799896
73736f6e
7e80807f
73727470
9d9daeb0
81858787
8e8b8381
9d9e9694
9ea1a5a5
61628d8a
3e3f4747
69655653
615f686a
6d715c5f
a7a69394
8c8faba7
55576c6f
676a5b57
89867a7e
9f9e9c9c
78779795
74746b6c
7e7d7f7f
71737073
a19fb1b0
6f727e80
93947879
b0aca6a5
a8a9b5b3
6b6c9595
5c5c5757
7e7d7370
5c5c716f
62615554
78777473
70737a78
56556365
72735b5e
9b9b8f8f
acb0acaa
9896b1af
7576817f
71727375
66666665
9e9fb0b3
73717c7f
96947977
afafa5a5
aaabb2b4
6d6b9292
585b5758
7d7e7171
595b7272
64615656
76757476
71727b79
53566367
73725c5d
9b9a9090
aeaeaba9
9696b1ae
7674817f
70717274
69656866
78766262
a1a38e91
70709192
4c4d5355
54564d4f
7f806868
85848f8f
74707175
90948988
81838d91
9fa18e8d
a0a1adae
706f8685
5a575f5c
58575557
6363595a
80807874
6f727f81
797a7172
8b8c8c8a
7874635f
a2a29090
71709494
504c5553
5758514d
80806869
83848e8e
73737474
90918c8c
82828d91
a1a08f90
9d9eadae
70718784
58575b5e
5a5a5756
62645c5d
83837574
72708280
7a7a7272
88888b8a
71725f5e
a7a89091
71709597
5b575556
71716967
8c8c7e7e
7879908f
5e5e6360
8f8f7c7b
7f7f8d8d
979a898b
8f929fa1
6e707a7d
6d706c6a
5e5a6b6a
55565352
6e716767
66656b69
8e8d7778
989b9b9e
71745b5c
a5a7928f
6d719798
5b575655
72726767
8a8b7d7b
79798f8e
60606263
8f8c7c7c
80818b8d
989b8b87
9191a1a1
716e7c79
6e6e6d6e
5e5e6a6c
57545250
71726a6a
6662696b
8b8d7676
9a999e9b
7e7b7476
a6a5928e
7e7d9a9c
716e6b6d
6e717978
7e7e7171
7e808d8c
65616769
8d8a7475
82858887
81818b88
7d7c7a7c
99998c8d
94939b9c
716f8684
4e505b5a
58594d4d
64665d5e
9f9e7f80
acadb0b0
7b7e7376
a3a69191
7b7b9e9a
71706d6d
6f707877
7e7b6f71
7d7e8d89
65626a68
8a8a7777
85828a8b
80818889
807d7b7c
9b9a898c
95949f9d
6f718286
514e5c5a
5855514f
62655f61
a09d8182
acacadb0
72706b69
9896807f
84839b9a
50536566
4f514f4d
64605354
8e8b7978
7f7d8a8b
88857374
78798082
92939a98
8b898b8e
a2a39695
a3a3a9ad
71728c8d
4c4d5e5d
4f4e4948
706f6665
a1a08d8b
aaacafb1
6f6f6a6d
98947d7d
86869d9d
50516566
514e4d4f
61645657
8d8d7b78
7d7f8a89
85897172
7c7c817e
96969797
898a8a8e
a2a39597
a2a4aaab
73728b8c
4a4b5e5a
4f4c494b
71726767
a4a18d8b
acadb1ad
62666363
8a8a6e71
8381a29f
56556364
67685d5e
79796f6e
92938384
6f738786
6f6e5f5f
6566686a
98999898
8b89888a
a3a19493
a7a8b0af
7a788d91
52546164
52535253
7c7f7e7b
8d8f8887
9e9e9a9b
65656161
898b6f72
8583a0a3
56556361
686a5a5e
7c7c6d6d
95928585
70708386
6d6d5b5f
66676968
99959794
8b878b89
a0a09592
a8a5b1af
78779190
52556361
4f535451
7d7c7b7e
90908887
9f9e9898
5d5e5552
7f816865
8e8da4a5
6a6e7775
79777473
6d706f71
8c8c7977
74748a87
6b6a5655
67686968
91919192
86848484
9da09390
9e9ba8a8
7679888a
67676969
62636466
8f8e9a9c
75747b7c
89867977
5b5a5354
83826569
8b8ba6a3
6e6e7574
75797272
706e7072
888c7878
74758986
6d6c5356
6868696a
95918e91
87868481
9f9d938f
9d9ea7a9
7a768b8b
66666a6b
62616363
908e9a99
72717d7d
8a877977
6d6c6464
7d7d6c70
9094a19f
5f5f7b78
4c504f50
53525050
71735d5d
8e8a8785
7676595a
7e7d7a76
8e8f8e8b
89858285
8c8f8d8a
88888e8e
85828482
83838585
76788380
9293a5a3
62657978
6a6a5f5e
6d696767
7d7a6c6f
91949da1
5f61787b
504c5150
5255514f
74715e5c
8d8b8784
73735859
7f7d7778
908e8c8c
89868384
908d898c
87898d8c
85828383
82858382
78767f7f
9493a5a3
65627876
696c5f5e
86858483
76787d7d
91959e9e
5d5d7675
5e5b5757
6d6e666a
84827b7a
8d8d8d91
9c9d8786
979a9d99
85878889
8f927f81
86868f8e
85848383
9d9c8e92
9ea2a5a1
88859897
9b9b9ea0
6e6a8083
5e5c5a5b
87868686
78787b7f
94929c9e
5d5d7579
5d5d5558
6e6e666a
84867a79
8b8b8f90
9b9a8987
979a9a9d
8483888a
92908282
888a8c8e
87858181
9d9d9190
9ea0a5a4
85889494
989a9e9e
6b6c8282
5f5b5b59
8a889190
6c697a7a
96969d9e
6f738381
71716d6b
70727679
76756e70
8a8b8888
b9bab2ae
b7b7b9b8
72727c7c
95957777
90909898
8b8a8c88
9f9e9393
a6aaacad
89879d9a
90918a88
77778c8b
4f4f5f5e
8a8b8f92
6d6a7979
97989e9f
70738281
71756d6c
6f717976
7577706f
8a888888
bab7b0af
b6b6b9b8
7274797c
93977877
8e909497
8d89888c
9f9e9496
aaa9abac
8988999b
9191888a
74768a8a
4e4f5d5c
8b8a8989
69697878
7d7f6969
92909797
5f62787a
706e6662
7f827c7b
9fa3918f
c2c3b9b7
c8c4cbcf
6b6a6b6e
92936f6f
8d8d9797
89898985
a09e9191
a5a2abab
84829597
95928787
7e7e8e90
61606a6b
888b8c88
6766787c
7e816868
91939898
6260787a
6f6c6265
817e787b
a0a29393
c4c6b5b5
c8c6cdcd
686b6e6c
91927070
8e8b9593
88888985
a1a19195
a2a6aaa8
83819794
9392878a
7c7e9092
5e616a6c
7f7f7b7f
56596f6d
7b7c6060
93909c99
60607777
62626162
6f6e6465
92917f81
c0c3adaa
cfced1d0
b0b0c1be
b3b1b1b1
a19eaeae
83838c8c
7c7a7c79
51516869
5e60484b
8e8c827f
797a8786
706c7575
7f7d7c7d
59556f6d
7b7b615e
90919a99
62607a77
5f5f615f
6f6d6565
92947e82
bfc2aaad
ceced0d3
b4b1bfc0
b5b3b1b0
a2a1acac
82858a8c
7878797b
514f6968
61624c4b
8b8b8180
797c8886
6f6e7274
7f827875
6461797b
85856c6f
8b8f9e9e
62627675
5f5f625f
65666160
7b776d6a
b1af9592
b9bbc1c0
a09da8a8
a9aca1a0
aeafb0b3
8f929b9f
78798282
3d3e5955
6260403d
8d8f8284
84838585
9092898a
81817976
64607b7b
85836e6d
8f8c9f9f
62627377
62616262
64635f62
797b6b6d
b2b19195
bbbac0bf
9d9eaba9
ada9a1a3
aeadb3b0
91929e9b
79758383
3a3a5655
5e623f3e
8f8c8081
81818789
8f918a8a
a5c30114
40300c22
00004000
40000000
66002000
d8000000
00000000
49134000
fe800280
0fa01b58
4e6ada60
ee7efc74
6492f288
5ea6089c
fabaaab0
7cce50c4
82e2f8d8
48f688ec
e6cb8500
00000000
00000000
38363130
73705050
a9a89692
b2b2b7b3
9a96adad
7b7e8c8c
a09f8d8c
b1b1babc
979ba9a7
91909c9b
6c6a8482
706f6667
8a898989
64657675
86866c6e
7a7c8e8e
4b4d595c
4f534c4b
50515050
595b5455
35382f30
70725051
a9aa9295
b4b2b4b5
9896abad
7e7b8d8e
9d9c8c8b
b4b2bab8
979aa7a9
8f909898
6a6c8484
71706466
87888987
68657879
8786706e
7c7c8f8b
4b4b5959
53524949
50505151
585c5252
59585453
7f7f6866
a4a89595
a4a3abac
93919d9e
807d8e8d
8e8f8787
a3a4a5a7
a4a6a8a5
a9a7b1b0
7c7c9a98
6c6a7272
85867c7b
999b9190
b8baacad
8381a8aa
56525f5d
605f5a5a
5051585c
55585050
5a5a5252
7f7f6768
a7a59997
a1a1aaaa
93919d9e
807e8f8b
8f908484
a2a4a3a7
a8a8a6a6
aaaab0b4
807f999a
6d6b7473
85847b7d
99999393
b8b7adac
8284a8a8
5453605c
5f615b5a
4f51595b
57575052
8f8e8787
9f9b9693
b1adacab
9396a7a7
78798482
76797779
7b797374
9b9b9092
b3b4adaa
b5b4bdbe
75789392
5e606163
7f7d6e6c
77778586
61606563
888a7977
a5a49e9e
7f7e7275
6b6a7377
71716d69
8f918685
9b9e9596
adb0aca9
9795a6a9
7a798384
78767977
7b7c7474
9d9c8e92
b4b2a9ac
b5b4c1c0
77749394
5c5e6162
807d6d6b
74768683
5d5e6363
8c8b7876
a6a4a0a1
7e7d7171
696a7574
70706d6b
aba9aaa8
9b9a9e9e
8a8a989b
a4a07879
94979d9a
92939393
a39f9c99
77769696
a4a4a6a6
8e909ea2
86899d9c
6867726f
7c797576
7b7d7f80
67676d6c
86847778
a1a49393
9d9d9798
726f888c
676b6667
aaababa8
9a99a19f
8a8b9a9b
a1a37878
94969b9c
9592928f
a1a29d9b
77779896
a5a6a9a6
8e8ea09f
8a889c9e
6a6b7271
7b787475
7b7a7c7f
65676a6e
83857778
a4a49795
9b9b9498
7173888b
68676a68
aaabb7b8
86889393
99979c9c
a8aa8d8d
85828d8c
91928283
a4a39c99
7c7ea0a0
8f8ca5a1
62607574
8c8a8d8f
8281807f
908d8a8c
87888e8e
64637675
7a79706c
9c9a8c8c
b1b5afaf
73769a96
61636765
aca9b5b8
88899194
98979f9b
a9aa8a8d
84858c8e
91918383
a6a69d9c
7e7ea19f
8f8fa3a5
615f7677
8a8b8f91
80817c7e
8f8d8e8d
87879190
66637475
797c6f6e
9a9c8b8b
b1b5adae
7375979a
65656666
9795abab
6f6f7b7b
a29ea3a0
a4a49a9b
73738080
a19e8785
b0b2aeb0
7c80a5a5
7a7a989b
43425b58
7a796f71
999c8787
9291a0a1
7270807f
6c6e6d6a
8b89767a
918e9194
b7b7bdbd
65649291
50504d4c
9494aaa9
71707b78
a2a09fa2
a8a69b9a
71727d7e
9ea18787
b1b0adae
7d7fa8a7
7b7b9b98
46455a5b
7a766f72
989b8989
908f9d9d
74747e7c
706d6c6e
898b7778
90909193
b6b7c0bf
6463918e
4e50504c
8d8e9d9a
74727b7a
9797a1a1
8f8f9496
9c9b9694
9d9aa3a1
5c5e8583
39393a3e
817e9b9b
504f605d
66645959
908e8082
797a8c8c
5b595e5e
86866a68
a4a29293
9395a4a3
a7a7b0af
65648886
62645c58
8c8d9d9c
73727d7b
9997a1a3
908f9296
9a9b9592
9a9aa3a0
5e5a8382
3b383a3c
7f819b9d
504e615d
6463595b
8f8e8182
797b908f
5b575e60
83866b6a
a3a69191
9795a4a5
aaa8b0b0
66678685
61645a5a
999ca0a0
8887918e
8a879e9b
84868183
9b9c9092
a0a4a5a4
63638f8e
43444948
9796adaa
7a767e7b
62625b5a
73747171
72737879
5e615f60
85866869
9e9e9091
a6a6aaab
8a8e9694
6b687878
807c6c6e
989b9ea1
89868e91
8a879e9d
88878583
98999090
a1a2a2a1
63648e90
40414a47
9a99acaa
7a767c7b
61625b58
73757471
74757976
5e5f6261
85876869
9ea08e90
a8a8aba8
8c8e9693
6c6a7678
807f6d6b
a19ea1a1
95979c9e
7a7b9998
84837372
aaaa9e9f
ababb1b2
6d6c9496
5e615957
9b98a3a5
96968a8a
7d7a6f6d
83808180
85898885
67697273
787b6769
918d8383
a9a79f9d
84867679
7d7f8382
8c8e8586
9f9ea2a1
96939f9e
7d7b9a9a
86837675
abaa9b9f
aeacb3b5
6a6a9694
5f5e5955
9899a5a7
9794888b
797c6b6d
81818180
85858888
69697170
7b7a6869
8d918083
a8a99c9d
86857677
807d8382
8d8e8384
9f9fa9a9
91949897
96959191
a5a69d9c
8f8ba09f
47476967
42433438
7a7a5f5d
81818784
9f9c8280
97938383
999b999a
91909b9b
66627575
6d6f6362
8b897b7b
a19f9b9b
716f6463
75767879
84877a7c
9c9da9a8
93909697
96959190
a5a29c9d
8d8fa09e
47456969
42423437
7c7e5f60
84848783
9f9c7e7e
97968685
999b9998
8f8f9b9a
62667875
6e6e6062
8d8b7979
9f9e9a9a
6f6f6362
78747779
83847b7c
9091aaa8
7e828586
93938788
a4a29898
9b9ba4a3
53537572
4c49413f
6a69605e
5c596466
84856463
adaf9c9e
7f7f9d9a
56545f5c
7773615e
9397817d
9c9f9a9e
70708483
797b6d6d
75798181
78786f72
9392aba8
82828685
90928887
a3a39996
9b9aa5a3
55527474
49493e3f
696b6161
5c596365
85836062
afaca09f
7f7d9d9b
54545b5c
74745f5e
93967d80
a09d9b9d
71718385
7b7a6c6d
75788281
777b7270
8e8aafad
73727777
9da18785
b2b5adac
a4a3adad
5f617d7d
65665457
79777978
56556563
6d6e595a
7a787576
6c6c7375
59595858
82836663
a5a2928f
b3b3a9a9
8d8ca5a6
73717a77
6a6c7377
726e6366
8c8caeae
73747674
9ea18688
b5b3aaac
a4a3acaf
61607b7e
68685453
77797a77
54586564
706f5d5d
797c7674
6e6c7475
5a585b5b
82826363
a6a69293
b2b3abac
8d8aa6a3
71717a79
6e6e7476
72706364
85826969
9c9fa09e
5c5d8182
504e514d
5f5d5153
8f8f7773
78788c8b
80827070
96929191
87898682
aaaa9899
9394a7aa
6564797d
59595a5d
585a5858
6e6f5b5d
87867d7a
70707776
86847672
898d888a
8584696b
9d9d9f9d
60608484
4c4d5151
5c5f5454
8e8c7575
79788a8c
827e706c
92938f91
868a8686
aba99a99
9490a7a9
66627d7d
57555c5d
5c5a5a59
6d705e5f
85847a7a
72717677
84847472
8a8a898b
80826966
a4a09ea0
5d5c8182
62645455
78746b6c
92918181
6c6c8582
71715b5c
92928788
86828686
a19e8f93
8785979a
6b6c7273
6e706d6e
53546162
60614e4e
6d706c6d
6b6a6264
9798837f
9a9d9a9a
83836a6a
a2a0a0a2
5d607f82
62615353
74786a6c
92928281
6b6d8486
6f6e5959
8f938687
83848584
a09e9392
84849b98
6c6a7673
706f7071
53566264
62625052
71706c70
6d6a6365
979b8182
9d9a9b98
86847878
a3a39d9c
6f728b89
78746d6e
6e6d7071
868a7478
70718a89
696c6060
8b8b8686
82808784
7a7b8282
86877a7c
9d9f9294
908f9c98
6364787a
4d505653
5f5f5051
75735c5e
acab9292
a6a8adae
86837574
a3a59f9c
6e6e8989
78756b6c
706e7373
87867477
7272898a
696a6161
89898586
82818783
7a7e8286
86857d7a
9d9b9394
8c8d999a
64637979
504d5353
5d5d534f
75745e5e
acab9291
aaaaadad
75766b6d
9c998d8f
74749594
514e5c58
54534d50
6d6f5a5a
8e908180
78788484
81828383
74757c7c
8f929496
908e8987
a8a69e9b
9997a5a9
63677e7e
48485353
514f4a49
7d7c6969
abab9796
a6a6afad
74766a6d
9c9a8d8d
75769493
504e5959
54504f4d
6d6f5b5e
8d8e8480
78768684
81838281
7675807f
8e8e9598
8f928587
a8a59e9d
9898a8a5
63668180
48485353
52534d4b
807f666a
ada99698
a4a5b0ae
69686461
96927d80
73729798
57585a5c
6c6d6062
83807477
8c8d8a8b
64657978
6a68696b
6362696a
94909796
8f8c8686
aaa7999b
9b9da8aa
6e6c8182
55545956
51535054
83827d7a
92968b8c
9a9a9e9f
66696363
9394807e
75729495
56575a5b
6b6e6064
807f7677
8d8f8c8e
67677978
686c696b
61636968
94919997
8f908686
aaa79d99
9999acaa
6c6b8284
54525659
51515354
84837e7d
94948a89
989b9e9c
5d5d5956
8e907474
7e7d9c99
6e6e716e
73737377
75757170
8d8b8182
696b7f80
6a6c6364
605e6b68
8a8e8e8f
8c89827f
a0a19896
92929fa0
6f728180
63636765
5d616160
84839793
72727577
8f8f8280
5d5f5857
908e7374
7c7c9c9a
6e6f7170
73737774
77776e71
89897e80
6a6b7f7d
68696466
5f5e676b
8d8a908e
8c8c8082
a4a39a96
91929fa3
7272817e
63666666
60616163
83839596
73737476
8c8c817f
6d6d6a69
87887375
86859d9a
58556a6a
4e4d5151
58585353
7d7e6666
8a888f8c
74746c6c
7c7b7a7e
87898c8d
8b898485
8c8d8e8d
85878c8d
86858383
83808284
71707a7c
84829d9d
5d5d6b6d
78756361
696b6a68
878a7375
8487999c
58546a6b
51505150
5c5b5354
7b7a6767
888b8e8f
77736d69
7b787a7e
89898a8c
88878481
8e8c8d8a
88848b8d
83838485
81848682
72707c7b
8484a09e
5e5d6b6b
74746463
84848687
7b7d7a79
8682a09f
58586668
65655a59
75756b6b
89867d7d
84889193
9b9d9493
94969998
83838589
8e8e8383
86878a8b
8b8c8386
a1a19894
9a9da2a2
78798f8d
8c8b9f9f
5f637679
66665b58
81808689
7d7a7979
8284a19e
59596866
62615c5b
7372696a
87858080
87849192
99999493
95959a98
84838685
90928185
85868b8c
898a8382
a0a19794
9e9aa4a2
787a8b8c
8d8da1a0
63617777
6563595b
82839090
696d6e70
8d8aa5a5
70707877
78757371
6f707475
7e7d7170
89858b8a
bcbbb6b5
b4b5bbba
73707576
99977d7d
8d8e9696
928f8b88
a4a49d9b
a5a5abad
787c8e92
8d8e8d90
68668480
53535655
80809191
696c7172
8b8ca4a3
6f6f7977
78777370
706f7675
7c7e7271
85878c8b
bcbcb4b6
b1b5b8b8
72737979
98957e7c
8b8c9795
93938a8c
a8a6999c
a3a5aead
7c7a9090
8e918f8d
6a688181
51535556
83848c8b
66676f6f
8f917372
86889598
61626a6b
75766868
8a887d7b
aeab9897
cbcabbbe
bec0c8c8
67676a68
95967a7b
89889195
8e908687
a4a49b98
9c9daba7
7b7a8a8a
92939290
71728687
5f5c6163
82838a8a
6364706c
8f8d7273
89879598
5f606b67
76776869
8b897a79
abac9a96
c9ccbdbb
c2c0cacb
6867696c
94967a7c
89899395
908e8989
a6a59999
9c9eaaa9
77788e8e
92959190
72728886
5c5d6165
78777f81
5a575c5d
9092696d
87849896
5f626966
65625e5d
7679686a
a29e898a
cccfb6b4
c6c9d3d3
b1b3b7b8
b1afb5b4
9291a7a6
7c7c8688
72747f7d
4a4b595a
73725352
8c8e8889
7975817e
72707070
7779807e
59595d5d
91926c6a
88859998
5f61696a
64656060
7777696a
9ea28988
cccdb7b5
c9c8d1d1
b2b0b7b7
b1b3b4b4
9593a9a6
7a7e8886
72747d7b
4a485c58
71735052
8c8a8b88
7979807e
72717172
80817d7e
65686768
98987679
84839598
5f616768
5e5e5f5f
69676264
84857173
babaa4a1
b1b0bcc0
9d9ea4a0
b0ada7a7
a2a4b0b1
8b879797
67678281
37394548
7472504c
8a8a8889
85848486
96988c8d
83807d80
67686866
999b7776
83849896
5f636565
62615e5f
66696363
84857172
bbbca0a0
b2b3bcc0
9f9da1a2
b0aea7a8
a2a2b0b2
89879698
6768817e
39374548
74724c4c
8a8a8b8a
86888682
94978d8c
a5c30114
d16c0c82
00004000
40000000
42000000
94008000
00000000
cc5e4000
fe800280
0fa01b58
a66ac660
b67e4c74
8892ea88
f6a6e69c
08babeb0
22ce50c4
2ae2c2d8
0ef644ec
9b620200
00000000
00000000
90908685
9e9d9796
adb1a8aa
9394aaa6
7b798181
76757978
7a7a7575
9c9c928e
b4b4acac
b4b5bdbf
8d8ba6a5
65667a7b
7576696b
acac9394
c4c2c8c4
7b7ca9a9
5f5d605d
7c7d7171
6b697377
71716a6d
8f8f8683
9c9b9593
adb0abaa
9594aaa8
7b7a8281
75777978
7b7b7775
9a9d908f
b3b2a9ad
b2b5c0bd
8d8ba3a4
69657b7c
7373686a
adad9696
c6c3c5c8
7f7eadac
5b5c615d
7d807272
696a7576
7170696a
acaaa7a9
9a9c9ea0
a5a6a1a3
787b9b99
5c5a5e5b
75756769
72727270
9c988683
a6a3a7a7
8e909ea1
7d7f8588
6a6d7a7c
6f6e6d6c
9c9a8b8b
9c9aaeae
6e6c8786
7c7a6f6b
9a9c9694
70708c89
676a6a66
ababaaa9
9b9d9f9e
a4a4a2a3
7c789a9b
5d5e5f5c
75766b6a
7373726e
9c998783
a3a7aaa9
8f8e9ea0
7e7e8888
6a6b7b7a
6f6d6b6b
9e9e8a8c
9b9cacab
6c6b8988
79786e6b
9a9b9596
7272898a
69676768
a9abb4b7
85859292
a1a09491
7f7e9d9f
51525758
7f7f6461
84837c7b
a4a49392
8e8ca3a1
625f7478
68696360
70717574
6f6f7174
83827b7b
716e8586
53515c5c
89876969
b4b2acae
77739698
61616567
acabb4b4
88899292
a19f9090
7e7c9c9c
54535755
7c7d6563
83847c7a
a5a69393
908da5a2
61617877
65676262
70707675
6d6f7372
82817c7f
6e708587
53525c5f
8b896666
b2b4afae
76739899
63626363
9693aaaa
706d7979
918e7c7d
918e9595
87868286
9b988f91
9f9fa5a1
5e5e8784
6b6f4747
8887a2a0
63637b79
6f6e5e5e
76797374
625f7174
71706061
56568b87
a2a17b7e
b7b3c1bf
65649191
514e4d4d
9497a9ab
716e7b7b
908e7e7d
8d8e9497
85868486
989c9092
a19da1a3
5b5a8686
6b6f4745
8a8aa0a0
63627a7a
716e6262
79797274
61637372
72706160
56558a87
a2a47d7a
b3b6bdc0
65639091
4d4f4f4f
8d8d9d9e
73747d7a
8f917e7d
83819996
84817777
aaaa9ca0
a5a6b4b1
64668c89
7e805959
8f909e9d
78789091
81817a76
86888283
6f738685
6d6b696a
56587b7e
96977073
a7a8b0b1
67658689
64645a5c
8b8c9a9b
7676797a
8f90807e
81809a99
83847475
aaac9c9f
a9a8b1b3
63658889
81825b5b
928e9e9f
77799394
80807678
86878180
71728483
6f6e6767
59567c7e
97977073
a7a7aeb0
64648787
63615a5b
9a98a19e
88869291
90938a8b
94958f8f
a7a39d9f
8a899ea0
44416364
4f4f383a
80836d6e
81818283
888a9696
999b9191
99999b98
71728e8d
66656266
68687171
89897677
8d8c9293
686c7776
7d7f6b6c
9b98a09f
8a8a8e8e
93938787
97949392
a6a59e9f
89879d9f
43436363
4e4e3939
81806e6b
7f818385
888a9493
9a9b9591
9d9d989a
72738c8b
64656662
6b687272
888a7876
8c8c9694
6a697877
7f7e6c6d
9ea2a0a0
96949d9d
91918c8d
918f8586
a5a59a99
9395a2a4
4e4e6c6c
54554343
65656463
5e5f5f5d
97987a7a
9d9dacae
5b5c8081
65645555
8584787a
68649997
68655e5f
85877977
7f7e8381
8d8e8485
a1a0a0a2
96979c9e
93928c8d
93938889
a3a29698
9392a2a1
4f4b6e6c
54564445
65666766
615e5e5f
9a9a7b7e
9c9cacae
5d5d7d7e
63635756
87887a7a
68659797
64665f60
83877a77
7d818283
8f8e8382
9f9da6a7
91939996
93938e91
9f9d8586
b5b4adae
9b9dacac
5e5b7476
6e705e5d
6d6b7779
5a595b5a
74736b6a
7275787b
5c586b6c
6c6a595c
9a988784
8788a5a7
5f626f71
706f6565
76777978
8783797a
9f9ca9a9
93939896
97938e90
a09f8885
b5b3adaa
999aada9
5b5e7373
706f5f5c
6e6c7a79
595b5c59
73756d6a
73737b7a
5b5c6b6e
6a6c595a
97988786
8988a5a8
5f617271
6e6f6362
76767676
86857b7b
9193a9a7
81828685
92908484
a6a39798
9899a2a4
52547472
4c4c3d3d
6a6a605f
5c5a6562
84856162
aeae9fa0
7f7c9a9a
55565b5e
7774615d
9493817d
9c9e9d9b
72708487
79776e6f
79777f80
77796f6e
9491a7a9
7f7f8786
92908885
a6a2999a
9998a4a1
52547476
48483e3e
6b6a6161
5d5a6466
82866363
abad9e9d
7f7c9d9d
55585e5c
75735f5d
9695807f
9e9e9a9d
70728684
77796c6e
78777f83
787a7071
8b8badab
74717375
9e9f8786
b2b2adad
a3a3b0ac
62617a7d
69675556
7a777879
58546265
6d6e595d
797b7773
6b6b7572
56575958
84856365
a6a39393
b3b6a9ac
8d8da7a4
73737979
6e6e7676
6f726366
8e8eabaf
74747374
a19e8989
b4b1aaaa
a4a0aead
5e5f7c7b
65675756
77787a77
56586463
6f6f5a5a
7a7b7677
6e6d7372
5a5a5957
81816462
a3a49392
b2b5a9ac
8a8da6a7
73757679
6b6a7477
6e6f6265
7f7fa1a2
6f6b6a6b
a7a68688
c2c0b8b7
a6a6bdbc
71748d8b
7d7f6f6f
8a8c9290
625f726f
70716666
7473726e
7b797578
65696e6c
79766a66
87887d81
a1a59395
a7a7a9aa
9b99a1a4
807e9291
7575706f
7e7ea3a4
6f6e6a6a
a6a38685
c0c2b8b8
a9aabbbb
73718d8a
7c7c6f6f
8a8c918e
62617072
70706463
74767071
7b7d7978
68686b6b
76786a6a
88877d80
a2a39395
a8a9acac
9a9ca4a4
7e7f9294
71736d6d
5f607f7f
74715959
a6a8918e
b2b3b1b3
a0a4abac
8989999a
7a797e7c
7e808380
7b7d7c7b
908f898a
9194908f
93949899
6b6c7d7e
6f6f6462
84827a78
999b8d8f
a5a1a5a5
a8a6a7a5
89879e9d
67656e6f
62607f81
71705d59
a5a78e8f
b0b2b0b3
a2a4afad
8a899a9b
797c7e7c
81808080
7e7d7d7b
8f8c8b88
94938f8d
95969698
6a687d7f
706d6265
84837a7a
9c988f90
a4a3a2a1
a4a6a6a4
8989a09e
68656b6f
85847678
a3a3a0a0
6e718c8c
77776d6b
6d707373
8a8a7774
71718987
6b6c6064
8a8a8784
84808385
9a999392
81809494
6a6a6b6c
86857675
67677b7c
5c5b5657
62626263
71745c5c
abaa8e8f
aaa9aeae
83847877
a3a59f9f
726e898d
77766a6c
6f6d7374
89877476
73748687
6b6a6063
8b8c8585
80848785
99999192
7f7e9490
6d696d6a
85857875
63657b78
5f5b5757
6160605f
74715e5e
aaac908f
a6a9abac
73766d6b
9b998f8f
84819090
8889837f
75728485
72706b69
77757e7d
6e6c6f6c
82818082
76777c7c
7e7e8180
5a597473
53554748
9b9f7b7b
82839c98
6d6d706d
6666696a
7d806966
aaab9699
a4a5b1b1
76736b6d
9c9c8d8d
82829490
8b898381
72728686
72726c6c
77768080
6c6c6d6e
85828183
77747d7e
7f81817e
5d5d7275
5452474a
9b9e7978
83849b9b
6b6c6c70
6865696b
7e7e6767
aaac9695
a4a6b1af
65656364
94937f80
99959fa2
86848f8d
6967807e
67676563
66657375
5a565d61
6a6a696b
61636966
6e6d696a
585c6768
5152494c
9ea17171
a7a8b1b2
88869291
7f7b7f7f
84837e7c
93958b89
98989b9e
69696464
92937e80
98959fa1
86888f8d
68687f7c
67646164
67667376
56585d5e
68696d6c
5f5f6a67
6d6d696a
5b5c676a
4e50484c
9fa17272
a7a8b1b4
88849293
7d7d7e7f
83817a7b
92958c88
9b989b9f
61615758
90907572
a9abaaa8
5c596061
65695f5e
7a7e7073
90908686
94968585
9898999c
84838f93
8a8a8184
8a898b8d
8a898786
9fa19494
9d9ca5a2
989b8c8a
9f9f9e9c
83829397
73727478
8f8d8280
60605859
91917576
aaabaaab
585b6260
67655e60
7e7e7171
92938687
95958787
96979a9b
85848f92
8b898283
8a868b8b
8a8b8585
9da09696
9d9aa5a4
99988d8e
9e9f9ca0
82829394
76767778
8e8b8282
6d6d696a
87877575
b6b6a7a7
71707475
77787373
72727374
898b7d79
b4b48788
b9b6bdbb
7675a9a7
87867676
93919997
8e918c8c
a2a59999
a7a7abaa
9b999192
a5a6aaa6
8584a09f
5d5f6b6d
75786363
69696c69
8a887473
b9b9a8a7
72737573
76777574
726f7374
8a887c7a
b7b48589
bab6bdba
7474a8a7
88887678
8f929997
918d8b8a
a3a59b9a
a6a8aaad
9a999190
a5a8a6a8
85849ea0
5e5c6d6d
78786563
84838586
7d7c7a78
acac9292
79798f8f
67656767
7b7c7372
96968886
b9bca8a8
c6cacacc
6868b4b1
82866e6f
908f9697
8e8d8788
a1a29596
9d9ea8a8
878a8e8e
9e9e9a97
8b8ba09d
63627878
65645a58
84848886
7b7b7777
aeaf9595
7c7b9391
66666366
797a7171
94978888
bcbaa8a8
c6c8caca
686ab3b1
86856d6c
918d9696
8c8c8986
a2a49794
a19da8a6
86898b8e
a19d9999
8e8d9ea0
60627979
66635b5a
84838f90
6a6a6f71
9d9c7b7b
79789393
5f5e6262
69666164
85867274
b6b79d9f
d2d1cecd
b4b7c6c7
b4b5b3b0
9f9eaeaf
817f8d8c
76767c7f
4d4f5f61
72744f51
84857676
908d918d
6a698484
53515456
82808f91
696d726e
9d9c797c
79789093
5d5e6662
68696262
88877275
b5b69e9e
cfd1ccce
b8b5c7c5
b5b3b1b1
9e9facad
827f8e8d
75787d7e
4c4c5f5e
76765252
8385767a
8f908e8f
6a688181
53535255
85838c8c
64656f6f
918e7473
75778f8e
5e5f6464
64645e62
70726766
9d9e8283
bdbcb8ba
a0a2afaf
a9aba1a0
adaab2b2
8e8fa09c
71708486
3e3d5253
55524a47
7a7e5d5d
9396908e
74738885
5d5f6261
86848d8d
63636f70
8d907474
75778f8e
5f5e6465
60605f5e
6e6f6568
a09d8484
bec0baba
9fa2b0b3
abaaa1a0
abacafaf
91929d9f
706f8286
3e3b5252
53524947
7e7d5c5e
96968e92
74738587
5e5c6262
777b8081
57585d5d
8f906d69
86879799
61626769
63655d60
7877676a
a2a08888
cfcbb6b5
c8c9d2d2
b0b0b5b8
b1b2b3b2
9292aaa9
7a7e8687
72717d7f
4b4a5c58
75755254
8a8b8787
75788081
7272706e
797b827f
57595e5e
8f8f6a6c
85879798
60616667
6563605d
76786769
9ea2888a
ceccb8b8
c9c9d2d2
b2afb7b9
b1b0b4b6
9492a6aa
7d7d888a
72717f7e
4a485959
71745353
8b8d8a8a
79768280
6f706f71
7f807f7e
68666a67
989b7976
80819898
62626666
62625f60
65676565
83867170
bdbaa2a1
b1b2bcbd
9fa0a3a3
adada8a8
a4a4b1af
878b9698
67657f80
37384947
72754e4c
8b8b8b88
86888283
96948b8b
7f7f7c80
6464696a
98997975
84839898
60626667
625e6262
69676364
84876f71
bbbda3a2
b4b3bcc0
9d9fa0a2
afaea4a6
a4a6b3af
8a8a9895
66687e80
36374948
76744e50
8b8b8c88
88868586
97958c8a
83817b7d
62656769
8d8e6b6d
8f919797
6f728181
585c6966
58585b57
7a7d6766
a8aa9497
a39fa7a8
9c9d9a99
bcb9aaa8
b5b5c1c1
94939f9f
74738587
4c4d5a58
75745c5a
82828480
8c908588
a2a39c9b
7f837b7a
6362686a
8c8c6d6c
918d9395
6f727f81
5b5b6666
55555a59
7c7b6763
aaa69796
a2a0a5a8
9c9b9997
b8bba8a9
b6b3bfc1
9192a2a0
73748786
4e4b5b59
72755959
83858182
8d8c8887
a2a4999c
797a7171
696a6c6f
85846d6f
92939092
7f7f8b8d
6a697c7a
54546062
7976635f
9c9e908d
9c9ba09f
9a9a989a
aba89c9c
a3a3aeac
7f808e8c
6a677274
5f5d5c5a
85857371
8b898f8f
89898886
94958f90
7b7c6e6e
6b6b6d6c
85846e6c
91919493
7e7e898c
69687c7b
54556062
77786063
9e9c8d8e
9d9c9d9f
9a97979b
acab9a9d
a3a3afae
7e7e8c90
676a7374
5d5f5a5b
86877171
8a899390
8b8c8985
92939393
