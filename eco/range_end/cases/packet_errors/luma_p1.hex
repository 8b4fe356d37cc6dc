a5c30014
82aa1002
00003d28
3eb80000
ce00cf73
f6ffe148
00000000
18974000
fee00320
14d21f00
47801980
e1804980
33809f80
6f80b980
d180b180
f380c580
7b804980
37806980
97297415
fff901f4
0063f448
77747171
7979807f
6e6e706d
7d7e7b79
6d6f7b7b
55555e5a
979a7172
a09eaaaa
79778684
908e817d
b1b1a7a6
9a97b2ae
676b7d7b
7c7e6e6e
84868585
88867e7f
acab9698
adafb5b9
88899a9a
7f7d8282
74767371
7a7a8081
706f7070
7f7f7879
6c6f7a7b
56585a5a
96996f6e
a09eaca9
78788586
918f8081
b0b4a5a7
9b9bafb1
676a7c7d
7d7e6b6c
86868486
8889827e
aeab9996
aeb1b7b6
8a879998
7c7d7f7f
83867878
84849190
797a7976
8f908586
7b7b8989
5e5f6663
a9a67a7d
aaaebcbd
78798b8e
888c7c7d
a4a2989a
8987999c
69667373
7c7b6c6b
8c8a8986
7f7e7f7f
97958583
a2a5a5a6
888a9595
7f7e8183
83827979
85868f8e
797b7777
8f8e8488
7b788a8a
60606264
a6aa7c7a
acacbcba
7b7a8c8e
888c7a7b
a4a39b97
888b999c
69697373
7c7b6c69
8d8c8688
7b7e8181
96978583
a6a4a5a4
8a8a9394
7d7c817f
86877879
89859293
79777879
91928887
8b879494
6f717679
b1ae8b89
b5b2c1c2
88889b99
807d7e81
7e80817d
73737b7a
63656d69
70716467
898a8380
72747e80
85847977
96969696
90909693
83818e8e
86857c7b
87899495
7a777676
95958588
8b879495
70727a78
adb18b88
b5b5bfc2
88849a99
7e7f7f7f
7e808080
74737d7c
66676969
72746564
878b8382
74747f7f
85847778
98969694
92909494
84818b8e
7e7d7574
80808a8d
69666e6d
7d806d6f
8f908a8c
87858e8f
a7a99390
a8aab1b4
8e8e969a
77788786
64616b6c
62626062
5e5e6461
6968615e
80827979
7877807f
83867d7d
98959694
a6a4a0a1
89889f9f
7d817272
7e80898a
69656b6f
7c7f6e71
8f918c8b
87848f8c
a7a79093
a7a7b3b1
908e9a96
79788687
6461686c
62656264
5e606161
6867615d
82837877
79778182
83877e7d
95959897
a7a7a2a2
86879f9e
79756f6e
74777f81
53566061
61655453
8b8d7979
938f9395
9593908e
92919396
8e8a8d8a
75758788
56546263
57585659
55555656
64645659
71747070
77767775
8e8d8985
9a9da09f
b7b5aeb0
888aabad
75756d71
7473827f
52536062
63635454
8d8b777b
938f9596
9694908f
8f929597
8d8d8d8c
75738586
53556360
59595555
56565659
65615858
74717070
74747673
90908889
9c9ba19f
b7b8b0ae
8b8aaaaa
7b7d7b7a
6f6d797d
4e505a5b
5b5d4d4c
8f8f7475
9395989b
81838a87
7e817d7e
84868081
76768283
57556466
4f4e5252
47494c4a
5b5b4c4f
62626462
67686061
93948381
9a989fa2
a6a9aba8
7b799b9a
797c7a7a
6f6e797b
4c4f5b58
5c5e4e4f
8e8f7677
9493989b
83818989
7f7d7f7c
84858483
76758481
55556467
4d4f5054
46494948
5c5b4c4b
66626463
69686263
94908284
979ba29f
a9a7aba9
7b78999a
85868f8d
6868787c
5a5a5b5b
70705c5f
9a9a8987
9598a2a4
72728083
7b7f7571
84848385
7877807e
595b6b6c
42454a4b
3a3c3e3d
55524343
5c5a595d
5b595254
9190787b
89899c9c
80808c8d
5b5c7474
86868e8d
696b7b78
59565d5b
6f71605f
9c9e8688
9696a4a3
73757f81
7f7b7172
83828486
75787e80
5a586b69
46434d4d
3b3b3b3c
53534244
5b5c5c59
59595351
91917b7c
8c8a9d9b
7d7f8e8b
5f5e7578
8a8b9b9c
6d6d7d7c
68656161
8d897574
b2b2a2a1
9496adb0
6b6e7a77
83867572
8387888a
79798282
5f5d6e6d
44424e4a
3f403f3d
4e4e4244
57575854
5b5d5050
91917a78
7a789694
55566f6b
494b5856
8d8c9b9a
6d6f7f7c
69666165
8b8a7374
b1b2a39f
9898aead
6a6d7777
82837374
85858c8c
7c7d7f80
5d5e6d6c
41424d4d
40403f40
504f4244
59575554
5e5e5351
8d8d7679
7c789493
56576e6c
4b4b5856
87869391
75768381
74706d6b
989a7f81
bebdb1b0
9594b0b1
72717876
8a897d7d
87878c8b
81808586
595d6f6f
53535152
5d5b5558
5d5c5d5a
595c5b59
64665a56
8a8c7a7d
70708a8b
4945625e
494c514d
89889392
79768080
71736a6b
9c9c8080
bebeadb1
9493b4b4
7171777a
8b897f80
86898d8c
817f8584
5b5d6c70
51524e52
5d5c5657
5d5d5c5e
5b5b575a
6867575a
8e8d7d7a
6f708a8a
49475f5f
4a4d4d4d
82838586
7f7f8789
74737170
9c9d8080
babcafaf
9693aeb0
7d7e807e
8e8d8a8d
88898789
85858e8c
5e5e6d6e
696a5a59
84867c7d
70737b7d
5f5f6261
73736060
85847d7f
6f6e7e80
4c4a5e62
50535355
83848582
7d808687
73746e6e
9d9e8380
bcbcb2af
9495afb0
7e7f7e7f
8e8f898d
888a888b
87868b8c
5b5c7070
6b6c5b5c
84827a7c
71707e7d
62606263
6f706162
87857b7c
6f6d817f
4a49625f
53545453
74777174
72767c7a
6e6f6867
9b9c8283
aeb0aba8
989aa6aa
8e8b8f8b
908f9495
8e8e898a
8a8e9492
57576c6d
78785b59
a2a49394
827f9998
62616669
78796668
8b8a8585
73758783
53546a6c
5d5b5e60
78777571
76767e7d
6e6f6b69
9d9b8283
aeb0a7ab
9b9ba9a6
8e8c8e8c
8f8e9195
8e8b888a
8e8a9596
595a6f6f
79755b5d
a1a29295
80829a99
63636966
787a6a69
8b898487
76728487
56546c68
5d5b5e5d
64676668
62616567
6f716264
95958585
9d9a9799
9c9b9b9b
8e8f9896
7c808a8a
898a8080
8e8f9497
50526a69
7071514f
a6a99698
83869ea0
64656d6c
7f836d6e
9c9a9695
79779492
4f516468
6a675f62
64646766
62606665
706e6363
96948387
9e9d9b99
999b9d9c
908f9895
7d7f8988
898b817d
8f909796
52526c6c
74705251
a9a99697
86859e9c
66646b6f
7f826d6a
9c999295
777a9390
50506664
69696162
5e5d7072
46454d4d
494b4848
64645053
94977d7e
a7a5a7a5
86849d9c
69667474
77736e6e
8b8a8082
7e808c8c
69686c6d
8e8b7a76
7878918e
60606465
7070676b
53556764
393c4040
595b4647
7675676a
5d5b7272
4344504d
4a484649
65625353
93947c7c
a4a7a5a6
85859f9d
66667674
75776b6b
8e8e8483
80818c8c
686a6d6c
8c8e7678
7a778d91
60606263
6f6c6a6a
53556765
3d3d4241
5c5b4448
73746b69
5555696d
44454743
48474649
50514745
7d806866
97989393
85899598
67687476
7776676b
98978c8b
8c8b9897
79767d7e
93948182
70718f8d
54535a58
6a686061
54526262
46424242
6c6b5553
82807c7c
55526d69
46454347
44484647
52544645
7f816766
98969092
89859595
686a7478
76776b69
9a968989
8d8b999a
75777a7d
90908485
71728c8c
5555565a
6a6b6261
52536264
46444444
6c6c5554
84847c7a
4446625f
3c3d3738
4a474040
56564b49
70736263
8988807f
888a9494
6b6c7a7b
7e7c6869
9ea19395
8b8d9a9c
7f838382
8b8c8989
5d5f7e7d
4f4e4948
63665859
55575d5c
58585350
7d7e6a6a
928e898c
44445e62
3d3b3734
4a494042
55574a48
74706361
898b7e7f
89899392
696a7b7a
7b7e686a
a19e9694
8b8c9999
827f8281
8c8a8788
5c5f7e7b
4c4d484b
65645b5c
56545c5d
585a5153
7d7d6c69
928e898b
413f5756
36392d2f
53503d3e
6a6a5c5a
6c6c6d6c
7e7e767a
85838d8b
63647576
8084676a
a0a29a99
878a9496
81818483
77768181
46476360
46443b3d
5d5d534f
6565615d
76746b6c
8a8a8182
9f9f9897
4140595a
36362f2c
51523c3f
6a685d5b
6e6e6d6a
807e7a79
85838d8a
65677776
81816969
a3a49a9a
8a8a9496
81848481
76788583
46476461
4545393d
5d5d5152
62645f60
77736e6e
8b8a8381
9f9b9794
4a475758
45413839
65634648
7f7c7276
6f6d7777
77747171
7276807d
62616a68
8f907275
a7a8a9a9
89889998
77797a7a
5e5e7070
3938494c
41423437
5a594c4f
787a6665
97978c8a
9b9a9a9a
a8a7a2a1
49485b5a
45433a37
61614548
80807375
706c7875
75767472
72767e7d
6062666a
90927271
a9aba9a9
88889896
75777a7a
60607371
3737494c
44403836
585a4d4f
7a786664
96968c8c
99979a98
a9a9a1a1
57535a5b
54524d4c
6f715455
878a8486
70707c7e
6f737473
64647371
65635c5e
a5a28382
b3b3b7b5
8f8d9f9d
6e6f7f7f
54546562
3e3c4644
51534444
66665d59
89897573
a9a9a0a0
9a9ba5a4
a4a39da0
5557595a
53504e4d
6f715757
8a888283
706d7b7b
716f7373
63617373
65665f5d
a4a28482
b1afb7b3
8c8f9f9d
6e717c7b
55536262
3c3f4643
4f534242
64675b5a
888b7676
a9a79f9f
9d9da6a6
a2a59f9e
5d615c5c
61606766
72706261
86858382
72727b7e
72717a78
5454686b
65635455
a8a68987
acacaeb2
92949ea1
70728181
56596262
52535151
6a68595a
83807576
98948c88
a6a4a2a3
918f9ca0
9898918f
6060585a
64606463
6f726363
8486827f
73707d7e
6e727976
5555676b
66665656
a8a6878b
a8a8b2ae
94939f9e
6e728281
57566163
50515051
6a675a5a
82807876
96968b88
a3a5a2a5
91909ca0
9796908d
68686162
70737978
6869706f
6d6e6d6f
72737470
75728282
4c486264
605e4d4e
95937e7f
8f919798
8f918e90
77768586
5e5f6669
5a5b5c5b
74726566
8f928483
9e9a9597
96979da0
78788c88
88857977
66666263
7173797b
6666726f
6c6e6e6c
75767272
75717e80
4b4b6262
605e4c4d
93938180
8f929594
8f918e90
73748484
605f6666
5c5b5d5b
74736366
91928482
9a9a9995
98979e9f
78768c88
87877a7b
6d6e6a6d
7d7c8585
5d617675
52525854
73726161
76748385
3f436060
514d413f
74756966
76727676
89897e7e
7d7a8688
6765716d
605f6460
73746567
89877d7e
9395908e
86899390
6d6d7977
7d807373
6d6f6d6a
7c7d8483
615d7577
55515757
75756262
78758683
3f435d5d
4e4f3f3f
73746567
74767676
88867c7b
7a7a8587
65646f6f
5e616360
70706464
87877a7c
94918d8e
878a9192
6a69787a
7e7d7070
6c6f706f
83828884
68677f81
4b4c4f51
72735b58
7c7c8588
413e5e5e
46443d39
666a5b58
75766f71
84828180
807f8483
70717c78
66656769
71756e6c
7175726f
83817377
7f828588
6f6f7474
83827b77
6e707072
84858686
68687f83
4c4d5050
76735a57
78798885
3e3e5e60
44463a3a
67675858
75787271
85857d80
7f808283
6f6f7c7b
67646569
72756d6b
7271716e
82837677
7f818486
6e6e7473
8285787a
74747574
89868381
73748786
5254585a
76745b59
82838689
4d4f6c69
4a494746
75766060
91938786
84849091
7f807f81
7a78807f
6a6d6e6d
79757274
6b6a706c
7c7b686a
7f7e817f
7e7a7b79
8b8b8b8b
72747777
85898182
75758586
51555758
74755858
84858588
4b4b6c6b
4c4d4848
76726361
92908887
86859190
82807e82
77798281
6c6d6d6c
78767471
6a6b6c6f
7c7b6a6a
7e7e8282
7d7b7977
8c8b8e8b
85858284
96959191
84859094
60626c6c
78795e60
8d8d8986
61657877
61635d5e
93967b7e
adaeadac
8c88a1a0
81807d7c
8584898a
74717879
77787676
6b6f6f6f
8282706e
807e8884
7c7d7977
92939591
85848286
94969091
86889493
5e626d6d
75765d60
8a8a8688
65617b7b
63615a5b
94977d7b
b1aeabaf
8c8aa0a1
82828080
84828688
71707876
74777575
6d6e716f
83836e72
81818487
7c7d7677
95929595
a5c30114
c07e0c02
00003eb8
3eb80000
0d003333
b9ffe148
00000000
2c074000
fe800280
10001000
cc803880
d8807080
4e803c80
9a808880
66806680
5e80fe80
1c80ca80
2280da80
d0376e40
00000000
00000000
7574716f
79767f83
71706e6e
817e7b77
6c6f7d7c
58555d5a
96997271
9e9ca9ac
77778385
92917e80
b3b0a5a3
989ab2ae
69697f7c
7b7a6d6d
88868284
8787807e
acad9997
adb0b6b7
8a89989b
7c7d8082
75747072
7878807f
716e6e6e
80807978
6c6b7c7c
59585a5a
96976f72
9c9eaaaa
76778486
908e8180
b3b3a3a4
9a98afb1
6a697c7c
7c7c6b6c
85878386
88867f80
abad9a9a
b0b1b8b5
88899997
7f7d827e
84857b77
85858f8e
7a797775
8e8f8785
77778c89
605d6265
a6a97c7b
aeadbcba
7a7c8e8e
8c887c7d
a4a29998
87899d9b
68687274
7c7c6b6b
8a8a8887
7c7c8281
96948282
a4a3a5a7
898b9795
7f7d7f7f
85827879
8582918e
79787579
8e908784
79798a8a
5e5d6665
a7a97d7b
adacbbbd
79788c8a
88887b7e
a4a3979a
898b9c9b
6a677374
7c79686b
8d8b8786
7c7d827f
97968685
a2a5a4a6
8a879496
807f827f
8889787b
89889295
787a7677
94948586
89899495
72737876
b1b0878a
b6b4bfc0
86869a97
7e817e81
7f827d7e
75737b7b
63636a6a
73716763
8789817f
75747f7e
85857779
95969694
94949293
82838b8d
8587797a
89899394
797a7978
91948584
8a879395
7072767a
b0b18b87
b2b4c1bf
86859999
7d818181
7e7e7f7f
75747d7b
65636d6c
72736366
8a8a7f83
7373827f
84847578
97979697
94949594
84838a8c
7d7d7171
81818c89
65656f6d
7f7f6e70
92908e8e
87888c8e
a6a99390
ababb0b4
8d8f969a
79788486
61616b6a
63656264
5d606162
6b696060
81807a79
79787f82
8383807f
98979898
a5a8a29f
8985a1a0
7f807471
81808a89
66686f6b
7e7e6e6e
8f938d8a
84848e8b
a6a5938f
aaa9b2b3
8d8f9a98
7a788484
62626b69
65616163
615f6463
676b6161
80827a77
79778280
84867f7c
99989498
a8a4a2a0
87869d9f
78786e6e
7374807e
53566261
64625555
8f8e777b
938f9395
9793928f
92909593
8c8c8c89
76768786
56546364
5a585955
55575657
6561595a
73716d6c
75767673
8f8d8885
9a9a9da1
b6b5b2b1
8c8aaeac
7778706f
7776827f
54535f60
64635554
8b8e7879
92919393
96968f8e
8f919493
8b8b8a8a
75778686
56566063
57595758
54555959
65645959
75756d6c
78777577
8d8e8789
9d9da09d
b4b5b2b2
8b88aaac
7a7d7c78
6d6c7b7d
4e4e5959
5b5e4d4e
908f7675
95959b97
83808b88
817f7f7e
88868481
74748181
58546763
4d505352
4a464c4c
5b5d4d4b
66646361
666a6163
92938182
9899a2a0
a7a6aaaa
7b779a9a
7b797c78
6c707b7b
4c4e5a5a
5d5b4c4e
8c907775
96929b99
82828988
80817b7e
88888482
77768484
57556366
4d505253
4a494a4b
5c5b4e4e
63646462
67676264
91948282
999ba3a2
a7a7aaa9
787b9b9c
83838e8d
6a6c797a
5a565a59
6f715e5f
9a9a8786
9696a2a4
73718182
7e7c7271
80828482
76747f7f
5a5a6b6b
45454c4e
3e3c3b3b
56534243
5c5a5d5a
5a5c5252
8d8d7a7b
89889d9c
80818c8c
5e5e7675
82828d8f
6c697a7a
56595c5a
71705f60
9b9c8887
9595a3a1
73737f82
7e7e7574
84808583
74747d7d
5b596a6c
44434a4e
3a3b3d3a
56534342
5a5b5a5b
5c5d5555
8e8d7b7b
898a9d99
80808e8f
5e5f7774
8b8d9c98
6e707e7c
67686261
8a8a7175
b1b09fa0
9796acac
6c6e777b
86867576
86868a8a
7a7c8081
5e5c6e6c
45454b4b
40413d3f
50504446
5a575557
5c5e5450
90917776
7c789294
57576c6e
4a4c5956
8d899b99
6f6e7e7e
69656464
8b897473
b0b0a1a3
9697acad
6d6a777a
84827573
83858b8c
7c797e7e
5b5f6e6e
44414d4e
3f413d3e
4e514643
5a595457
5a5b5452
918f7877
7b7b9296
54536c6c
4c4a5958
85879092
79788383
72706e6e
9b987d7d
bebbafad
9396b1b2
71737a77
8a8d7d80
89888d8c
827e8685
59596f6d
53504f4e
5e5f5757
5c5f5b5c
585c5759
6464565a
8c8a7b7c
70718a88
46496061
4a4c514f
88859393
76767f81
70746b6e
999b7f7f
babbadb0
9696b1b2
6f6f7979
898a7e81
85868e8b
80818484
595b706c
53514e4e
5e5e5657
5d5f5e5d
5a585957
67645958
8b8d7c7a
72738989
47475e5f
4b4d5051
85848585
807e8788
73766e72
9c9f8382
bbb9b0af
9495adad
7f7b7d81
918d8b8b
8a898889
86888a8c
5b5d6e6f
6b6a5b5c
83837e7a
73737f7e
62626364
6f716164
86877c7b
6d6e807e
494c615e
52515754
85848483
7e7d8886
73757070
9c9e8280
bbbcb2b1
9394acad
7c7c7e7d
8f918b8d
8a868b8a
85868d8a
5d5d6d6f
6c695a5b
85827e7d
70727c7b
60606463
6f6f6063
88857e7c
6d6c8080
4c4c6061
54525753
74747472
75757e7d
6e6d6767
9c9a8182
afb2a9a8
9898a9a7
8b8c8d8b
90919193
8d8c8988
8d8c9696
58566d6f
75775c59
a1a29696
837f9997
64646a66
7c7c6868
888b8787
73768783
5356696a
5f5e5d61
74787574
76737e7b
6f706a6b
9d9c8183
b0afabab
9797a6a8
8d8e8b8b
8e8e9291
8b8c8c89
8a8b9292
57576d6c
77755b5c
a3a49394
80839798
63606669
787b676a
88888386
74728483
55526b68
5e5b6161
6764686a
62606667
6f6e6361
94968487
9a9b979a
9d9b9a9d
8c909895
7c7f8687
8a8a807d
8e8e9595
50516c6b
74734f50
a8a99897
83869c9f
62626d6e
80836d6a
999c9396
76779392
50516866
69686261
68656669
615f6764
6f6e6163
93948585
9b9c9997
9d9c9d9c
8d8d9495
7f7f8887
8b8c7d7d
908c9695
50506a6d
71725152
a7aa9798
86869f9f
65646d6c
82836b6c
98989396
79779191
504e6766
696a5f62
5b5c7174
4343504d
48494949
61615053
95937c7f
a5a4a4a5
86849d9e
6a6a7475
73766b6d
8d8c8381
7f828e8e
66676f6e
8e8e7977
79798d91
63606463
6d6c6968
53546563
39394242
5c594547
73726b67
5c5b7471
47474f4f
47474749
65615150
94937d7f
a6a5a7a6
86879ca0
696a7372
76776c6e
8d8b8081
81828d8c
69666c6f
8f8d797a
7879918e
62626264
706c696b
51516664
393c423f
5a584547
75736a6b
55566b6b
45464647
46464745
51504844
80816667
95979390
88899698
6a6a7478
7679696a
96998c8a
8e8c9a97
75797e7c
93938483
70718e8d
53575759
6b6b5f61
52526463
45454245
69695656
8484797c
53526b6a
45444447
44474647
51544846
7e7e6667
9997938f
86859594
67667777
76766967
99978a8a
8c8e9899
78777c7e
90938485
71738e8f
5754595a
6c6a5f62
52526062
43454244
6a695456
81827979
4546605f
3d3d3637
4a463f42
56554849
7172625f
8c887e82
89889390
696b7979
7d7f6868
9fa19692
8e8d9c9c
82838181
8c8b8888
5f5e7e7c
4b4e484b
6567595a
55555d5f
59565353
7e7f6b6a
90928b8c
4744615f
3d3d3635
48464341
56574a4b
74736160
8c8a8280
8a8b9092
6b687b7a
7f7d6869
9ea09294
8c8d989a
80838284
8c8a888a
5f607e7b
4f4b4a4a
66635b58
55575e5c
56575352
807c6b6a
8e8f8a8d
403f5958
3a382c2c
53533d3d
66665d59
6f6e6c6d
807e767a
84828d8b
65657474
84806769
a2a0989c
878b9697
80828484
787a8284
46476461
45443d3a
5f5e5253
65645f5d
76736b6d
8d8c817f
9b9c9494
403f5759
36382d2c
4f523e3d
6669595a
6e6e6d69
81827777
86828a8b
65637575
8483686b
a1a39c9a
87889798
81828381
787a8485
46466163
46443d39
5e5e4f4f
62656060
76736a6d
8b8a8182
9b9f9894
4b4b5b57
4343383a
62644848
7e807375
6f6c7777
76787371
7572817d
63626966
8f937372
aba7a5a8
87859998
75797d7b
5d5e7071
3a394d4b
42423537
5c5a4f4f
76776666
97978c8a
97999797
a6a99e9f
49495b5b
45423a36
61654548
7f7f7673
6d6d7579
77787373
74727d7d
60626769
90907571
aaa7a5a5
88869999
76767a7e
615d6f71
3a3b4c4b
41403734
5a5c4b4d
79786366
96938e8c
9b989a99
a9a99fa1
5355595b
51544e4f
6f705457
86888286
6d6d7d7d
70727475
62637474
64655d5d
a4a38383
b2afb5b3
8f8e9fa0
71717f7f
51556264
403d4547
53534545
64665a59
88897475
a7a99fa1
9c9ca8a7
a3a69ca0
54535858
50534d4b
6e6f5654
89888386
6e717d7f
72727174
62657473
63625e5e
a1a18581
afb1b5b7
8e8d9d9e
6f6e7b7b
52536562
3e3d4347
4f514242
64685b5c
8c8a7272
aaa8a3a0
9d9ea5a4
a6a4a09f
605e5b5c
62636367
70706265
85868081
74737e7d
716f7676
52526b6a
67655453
a8a48b88
aaa9b1af
94939d9f
70728081
5557625f
53535450
676a585b
81827878
96988c8c
a6a5a6a5
8f919c9e
999a908d
5f5e5c5c
61636564
6e6e6463
86858282
74717c7c
71727678
52526a69
67675656
a5a58788
aba9b0ae
94949ea1
6e6f8284
55555f60
51535051
6a68595c
82827875
98968c8b
a4a6a2a2
918d9fa0
97978e90
66696063
73747c7b
686a706e
6e6f6f6e
72747173
71737e81
4b4a6465
615f4d4e
93947e82
93919598
92928d8d
75738685
5f606768
5e5a5b5b
73746466
8f928285
9e9a9595
98979da0
777a8988
88847878
68676260
7271797b
67677070
706f6c70
73747372
72758280
4b486663
5f5f4c4c
9495827e
8f8f9895
91918f8f
75768488
5d5d6665
5d5c5f5c
72756265
92928385
9e9e9896
97999fa0
7678888c
84877b78
6b6d696a
7b7d8281
61607874
55555856
72736062
76748382
40436160
504f4042
75766966
72767673
89877f7b
7b7c8887
65686f70
615e6261
74726468
8a8a7a7b
94948f90
888a9091
6c6b7879
7f7d7373
6d6c6c6a
797a8485
60617478
55545554
74766364
74768285
3f405f5d
504f3f40
76756668
75737674
8a867f7f
7a7a8789
6764706f
5e606264
71736765
88887c7a
92958d8e
89889392
6b6c7a79
817e7072
706f6f71
84848487
65678383
4c4b4f4f
75745958
7a798888
40415f5f
45463b3a
6a68595b
7577706e
84827d81
81818483
71717c79
64686966
71736e6a
71736f6e
81817673
81808585
6d6f7375
83817a79
706e7272
83838586
65688081
4b495251
74755758
7a7b8488
42426060
46443c3c
6767595b
76776e72
8382817e
807e8385
6e6e7c7a
64646665
71726b6d
75716e6f
81847774
80828687
6d707476
85857a79
72727478
85858281
75748486
52535a59
74785b5a
84828888
4e4e6b68
4c4d4748
73766262
938f8888
8684928f
8282827f
7a798083
6d6d6f6b
76757370
686b6d70
7b7b6968
7e808082
7c7c7877
8c8a8d8d
72737474
89898583
76728585
5554585b
7776595a
83828786
4d4f6a6b
4d494645
72725f60
918f8787
85889291
7f808180
7a788282
69696d6d
76757373
6b67706d
7b786b69
82828183
7a7b787b
8d8e8c8c
85868285
9495918f
84879193
60616a6e
78785d5d
8d8b8787
62637977
61625c5d
94937c7a
adb0abaf
8b889f9f
82837f7f
83828a89
73717679
74767374
6d6e7271
8081706f
827e8485
7f7e7878
91929194
84868584
94959291
85869092
61626a6b
76795d5c
8b8c8687
65647978
63605b5c
95947e7d
b1b0abac
8c88a0a2
827f7f80
84828887
72727679
78767472
6c6c726e
82827172
827f8588
7c7c7878
91929195
