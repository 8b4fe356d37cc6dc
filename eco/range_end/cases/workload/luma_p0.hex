a5c30114
ffb61062
00003e14
3e140000
de003333
23ffbeb8
00000000
bc874000
fe800280
0bb81800
de6ad260
607e8274
fc92aa88
6aa6ea9c
10ba36b0
faceeec4
7ce2e6d8
f8f6b0ec
cd1d673c
00000000
00000000
969a8d8e
7a79938f
7b7a7475
82838387
666a7976
64606061
64616865
64615b5d
9b9b7d7c
b6b6aeae
babab6b6
a4a5b0b0
87878b87
8e8f8383
8889908d
7a7e817e
6a6b7372
5c5a5b5a
75736361
8c8c7f81
99988b8b
7d799093
78797574
86868386
676a7679
60625e62
61646969
62625a59
9a9a7e7e
b6b7aead
b6b9b4b5
a2a3b1ad
84848b88
8c8d8787
8788908f
7a7e827f
69697174
595c5958
74755f62
8e8d8380
8f8e7979
84848d8d
91908689
9799999b
76738889
6c6b6669
74747373
80827475
b3b39998
c6c7bfbf
c1c3c8c6
8b8ba7a9
605c6667
63646160
61616768
78746a6c
7c7e7e7f
58576769
54534c4b
797a6563
8e8e7979
84858b8a
8d8d8988
99999c9b
72768a86
6c6a6869
75767475
84847776
b2b4999b
c9c6c1be
c1c4c8c7
8d8caaaa
605d666a
65656461
61646967
75746968
7f7c8282
5754676a
55544d4c
7b7c6764
807f6b6e
8a868684
9b9a9692
96949ea1
7c7a8b8c
6f6f7170
6f6f6d6c
92947b7a
c1bfadaf
c0c0c1c3
b0aeb6b9
74739491
44465555
48484b4d
5554504e
84886b6f
99999998
5d5f807d
4e4d464a
80806568
807e6e6d
8a898686
9b9a9293
9796a19e
78798a8b
6d706f71
70706c6c
90917c7b
c1c0b0ae
bfc3c3c4
adafb9b6
71739193
45475657
48454b4b
52564f52
88886c6e
9c9d9899
5e607d7f
4d504a47
84846866
6d6f6567
7d7e7472
999b9192
8a8b9b99
76748182
6d6e7171
6a6a6768
96967a7b
aeaeaeae
a7a7a8ab
9fa0a4a6
696a898b
4245514f
43464b4c
57564f4f
84867372
98999998
5d5f7e80
50514546
8d8d6d6c
6c6e6464
7a7b7073
9a9a9390
8b8d9b99
78768280
706e7272
6a6c6666
95947b79
b0aeaaae
a9a7aaa8
a1a0a5a6
6c6c8b89
46465250
4444494d
5a584e4d
88866f6f
9b9b9998
5f5b7f7d
52514845
8f8e6e70
73737878
77787273
8c8b8487
84818b8d
787a827e
84877e7e
65647977
5c5c5657
7274696b
5e5c6765
55535153
6466595a
5d5c5656
69676b6b
68646664
7b787574
8481807f
60627473
65635458
9f9e8684
75757777
75797274
8c898684
85838a8e
7a7b827f
87877e7e
6468797a
5e5b5453
75746968
5c5c6568
56564f50
65625757
5c5d5859
6a686c6f
64666667
78787272
83807f80
62617575
65665754
9f9f8584
82828785
7b788282
78797b7d
78797978
7c7b7b7b
8b8b8988
6e6c7b7d
6d6c6663
75767575
62656a69
4d4c4f52
65655050
72766662
8683898d
6367716e
6a696665
6c6b6765
71736c6d
7c7b7472
a4a89491
81828686
7b7a807f
7776797c
7677787a
7a7c7d7b
888b8988
6c6e7c7b
6c6e6566
75767472
62646b68
4f504f4e
65635250
73766366
83868b8d
63667270
686a6867
686b6867
73736e6f
7e7d7171
a6a49295
9c9c9594
8e8c9b9b
75748383
777a7575
85838082
8f8b9492
66677d7d
75766965
84827c7d
7272787a
51515958
69695755
81847271
9a9a9c9d
63657a7a
6a66605e
72726b6a
7a7d7472
85878587
75778282
9b9b9393
8a8a9b9a
77778380
77767476
83838081
8d8c9091
6a6a7a7b
75766766
82857d7d
7370787a
51545c58
6b6b5859
8581716e
999a9a9e
67677c7c
666a6160
72716868
7c7d7471
84848589
7674807e
a9ab9a9c
9a9ba7a9
87868c90
85858286
8786898a
888a9293
5f627574
6c6c6060
83857978
7e7b8181
6a68686b
7a7d6f6e
8a878181
999b979b
66627d7e
716e5d5f
8885797a
6c6e5a56
8182807f
6e70797d
aaa99c9a
989ba7a6
83838e90
85858386
87878b8b
898a9295
60627774
6c6b5d5d
85847b78
7e7b7e82
6a6b696a
7e7b7070
86898081
9d999b9a
65637c7f
6e6d5e5e
86867979
6f6e5a56
82808181
6e71797d
bab8aeb1
9b9db0af
91919492
8f939393
8d8d9193
8e8e8e8e
716e8182
76746f71
86868481
74768484
6e6d6865
88887a79
8c898488
99989695
66667f7e
74746260
8d8e8185
6a6d4e4e
8f918888
7e80898a
bab8b0b0
9b9badad
93939492
91939192
8b8d9094
8c8d9090
70708180
76786d70
87888381
76768082
6d716868
8986787b
8a8c8484
999a9495
63677f7e
7675625e
8c8e8381
6d694a4e
8f8f8b8b
7f7f8788
b4b0b4b6
8e8ca19f
96969292
9694979a
8b8c9495
93959494
87878e91
7d7f8785
797b8182
6a6c7975
7a79676b
84858586
84847c7d
8c8a8a86
5c5a6b6d
696a5d5c
71726c6c
73746160
98969291
93939895
b2b2b3b7
908ea2a1
96939193
94949b98
898a9696
97939794
87879292
7f818784
7b7b8080
6a6c7778
7b7a6769
86858584
83827e7f
8b898787
5d5b6b6c
6967595c
75736d6d
75735f61
99979392
93909996
a9aab6b9
7c7f9194
82858082
8b8b8b87
8c8f8e8e
71717f81
74736d6b
85867c7d
7e7d8685
6b69706e
7b7a7473
74747e7c
7b7d6d6d
7d7d7f7f
55585b5c
5d5c5857
57555757
76766967
95988c8d
96949998
a7abb6b9
7f809192
81818283
89898887
8d8e8f90
72708282
74716d6c
85877a7c
7d7e8387
69686e6f
7b7d7471
76767f80
7b7b6d6f
7c7f8081
59565c5e
5c5d5959
55595554
75746867
97988f8e
95959b99
9999acb0
6d698483
6d6c6c6d
898a7e7a
95979695
87878f8f
80848181
817e7d80
7472787b
6d6e6869
82837d7d
6763797a
72735c5c
79787a79
5956595a
59595959
46454647
67676664
8d8c817e
89899192
9799aeaf
6d6a8281
6c6c6d6a
88867c7b
95949695
8a879190
83828182
7d7e7e80
7273797c
6e6e6868
82847a79
64647878
70705c5e
75797877
5756575a
5a565558
46474545
6a6a6565
90907e80
8b899393
8d8da0a0
6b698181
63606364
8a8a7574
9fa09c9a
a19f9fa0
9596a19f
79778586
68686d70
6d6e6465
7f827777
61647173
6f6f5b5a
7e807678
66626664
65656164
57595758
83866567
9a979291
8d8d9292
8d8fa1a0
6c69827f
63626262
87877575
9e9f9c9b
a09e9da0
98969e9e
787b8687
6c6b6d70
6b6c6564
8080787a
60627174
6c6f5857
7c7e7a79
62656566
68696461
59575857
87856667
98979195
8e909492
84818e8e
6e718183
5f5f6564
87856e6d
9a999897
a19f9c9c
9b9ca3a5
6f708382
64656161
76746869
80817e7c
6c6b7175
73736061
8485797b
67696c69
76726669
65686568
86836a6d
9a9a9493
92969797
81818d8b
6e72827f
605f6164
84886d6e
9a9b9496
a19f9e9d
9b98a5a2
6f6f8585
63616163
75736769
82827b7f
6a6b7271
72726261
81857b7a
6b686d6a
75766769
65686764
85846a6d
9b999493
94939a9a
74737475
767a7b7e
64646a6b
7776696a
84818081
93968a88
99969d9a
6d6c8284
5b5f5f60
73756566
77797979
71737271
797a6969
86887979
6f716f6e
7d7b6a6d
67696f70
74756465
8f938687
8a8c9494
73777676
7a787b7d
63666a6b
75776766
84848081
92948a8a
98999c99
706d8083
5e5e5c5c
73726869
787b787c
73726e70
79766969
89887b78
6f71706e
7d7e6c6a
67686f6f
75746462
93938989
8b8a9291
69656261
726f6f73
5e5e6b6a
5c5d5d5a
65666562
80827171
9898928f
78778b8c
595b6261
6c6d6260
6d6e6f72
6f6c686a
77796a69
807d7276
73746e6e
7c7f726e
60606d6d
62615354
8e8e7e7d
8485928f
69656265
6f72736f
5e616a6a
5d5f5d5d
64636363
7f826e71
989b9292
78778d8a
5a5b6260
6d695f62
716d7072
6f6f6967
7577686b
7d7e7273
73747072
7b7f7072
605f6d6f
5f635253
8c8f7f7b
8483918f
7d7e8a8a
88887d7c
aeaea2a1
b9bab0b2
c5c5c8c5
8b8daca8
75787c7b
6c6d6c70
73756b68
7d7c7475
817f7476
7e7d7a78
898d7f7f
888b8e8e
6b6d7878
68686868
726f6c6e
6f6c6e70
6d6a6e6c
53546060
7e7b8986
8b8b7a7a
b1b0a1a2
b8bab3b0
c6c5c5c8
8a8baca9
75767b78
6a6b6f6e
73776b6c
7a7d7273
837f7372
7e7e7a76
8a897d7c
888b8f90
6f6f7978
6968666a
706f706e
6f70706f
6a6a6e6d
54545c5d
7e7b8382
827f7478
a3a19698
a8a7a2a1
b8b7b5b2
8b8ba2a3
8181787a
8c8d8785
75778783
51555b59
6e6c5657
787a7773
837f7c7e
75767f7d
74777170
7f7d7b7b
6f6f7a7a
676a6669
71727271
5f5e6868
7d7c8282
7f817476
a1a19696
a8a6a3a4
bab6b5b4
8788a6a3
7e80787a
908c8588
74748686
52555858
6f705959
7a797674
83817e7a
7677807d
74747071
7f7f7a7c
6e707a7a
67686669
74717172
5d5e6a67
8a8b8d90
868a8485
84858d8a
7e827e7f
a5a59190
9595a2a4
83858382
93978787
706f8a8a
37384844
57533c3f
73736c6a
817d8384
6b6b7578
7b7d696b
8f8e8c8e
71728786
63636160
75746a6a
585a6868
8b8c9091
89868888
84868e8a
7e827b7d
a6a39193
9496a3a2
83838383
96978688
6d6d868a
37354747
57563f3c
7675696a
7e7d8082
69687877
7a7a6c68
8f918a8a
70738686
62606363
7474696c
57596969
9b9da19d
86889193
5f5e7375
595d5253
8e8e7172
a4a49fa2
89889997
8f8e878a
615f7f82
26253b39
46463234
72756565
74707e7f
55545e61
72735b5b
8a8d8687
706d7d7f
70736568
8c8f8386
6a698082
9d9fa19e
87859393
615e7272
5c5a5356
908c7273
a4a7a0a0
898c9a99
8d8c8b87
62627f83
2527383b
45463332
72736466
72737f7d
51515f5f
72755b5d
8b8b8886
716d7e7d
6f736566
8b8d8386
69677e7f
a5a8aaad
86839b99
50546668
5a5b4e4e
83836d71
9b9b9494
89899191
8c8b8e8b
5c5f7e7e
3f3f4646
4f4c4649
6c6c605f
70707a77
4f4e5c5d
5f5f504f
7b7a7372
75727b7b
7d7d6d6f
aeab9c98
8d90a6a5
a5a4adaa
85869a9a
54526968
5a594c4f
82836f6d
99989395
87899594
8a8d8e8b
5c5d7c7f
3d3f4343
4c4e4849
6d6c5c5f
73707877
504e5c5a
61625050
7e7b7473
71747c7a
807f7170
acad989a
8d8da8a5
a6a4b1ae
7774908f
4f505d5a
6e6e5758
84837d7d
8b8c898a
8588898b
8d8b9190
67638280
5655585a
56575a5b
60625756
6e6e6a6c
494a5c5d
4d4c4446
6f705d5d
7c7d7b7d
8a897d7b
bdc0a4a4
b8b8c3c5
a3a6afb1
74778e8e
4e505b5b
6e6f5a57
83857d7b
8a8a8989
89858c8b
8b8c8f8e
64637e80
58595a59
56555858
625f5656
6b6c6969
4b4a5d5a
4e4c4847
716f605f
7e7c7b79
8a887d7a
bfbfa5a4
b7b4c5c5
6a6a6e70
54576367
66645658
85857374
85848d8d
76757c7a
7f827575
90909091
7a798788
75727473
5a576b69
4a4b4945
70735b5c
615e7272
4d4b4e52
74736063
86868485
8e8f8687
b7b7a1a1
babdc2c0
6e6b6e6f
58586664
63675a58
87867471
81818e8c
72737c7b
7e7f7875
908e9190
7b798786
73727374
57596d6b
4a4c4846
73735a5c
5d5f6f73
4b4d4e51
75736063
87898686
8d8d8585
b8baa5a3
b9bcc3c0
5d5c6665
4c4b5654
69695b5b
8e8b7a7c
7f7e8a8a
6e6e7070
7b7c7275
888b8689
7f7e8383
75757878
58586869
40414444
6e70534f
6f727d7c
61616464
86857774
8b87898b
84868385
96938f8e
a0a09a9e
5c5c6867
4e4b5557
6b685c58
8d8a7a78
7c7d8d8a
706f6f73
7b7e7275
898a8a8a
7e808483
75797a7a
57556b68
42404240
71705251
72707c7e
625f6363
85837874
8b8b8b8b
84848487
95968b8b
9f9d9e9d
64647476
4f525b59
6f706260
83867778
6e70807d
6e6b6968
7e7c7374
84807e7f
76757e7c
75747373
68687271
4a475252
71715152
86858c88
82808382
93908f90
85838a8d
807e7e81
74747a77
80817978
64687376
4e52595a
726e625e
85867975
6f707e80
6d6f6868
7c7c7475
8183817e
79787d7f
75737370
67657072
474a5452
71725053
8889888b
7e7e7f80
91939192
85818a8a
807d8081
7576777a
80817976
74778987
58596162
72736260
7b7a7271
67677270
6a6c6f70
76767172
84867e81
82818484
75787b7d
6c687572
61625d59
716e5c5e
92908887
a1a09999
9f9ca9aa
7a7a8d8d
6a687172
55575c5e
73715f5c
76758889
58566363
71726061
7c78716f
6a697071
6e6e6e72
77786f72
8385827e
7f808787
75787c7b
6c6a7475
62605d5d
72725c5e
90918987
9e9f9c9b
9d9ca9a7
7d7c8a8d
6a697473
57545e5d
73735e60
89898d8f
71707c7b
7f7d716f
77787271
686a6e6a
6d6a6566
7d7a7376
7f807c7e
76777b7f
72717472
7a777978
7b7c7572
6f716d6d
95958687
a4a6a2a3
9997a8aa
76748784
62626a6e
514d5150
797b6261
86898e91
73717b7e
7f7c716f
77777470
67686c6e
6b6a6263
7b797373
7e807d7f
7a797d7d
71727275
7a787877
7b7e7573
70706d6d
98978787
a4a4a4a3
9899aaab
78778384
61636e6b
4d515352
7b7b6160
85868585
83818280
93938488
797a7876
65626b67
75776769
86878481
7a7a8081
6d717576
78797071
9c998b88
898c9a9b
72707c7a
8d8c7f82
9a9b9c9b
918f999a
75738381
5f5f696b
595b5351
8a8d7171
85858584
82818484
91948784
7c7a7977
64636a69
77766667
85848184
7b798180
706d7673
777b7070
9b9a8a8a
88899c9a
716f797c
8d8b807f
9a999b9c
8f919c9b
77738482
5f5c686c
5a5a5252
8c8b7171
74778383
57566363
6d6e5d5d
7778787a
56556163
84826c6d
94929392
78798785
67686e6b
84847173
b3b09b9a
8d8cb2b5
75718385
7e817d7e
80828181
827e8080
78787c7f
6b6b7473
75716a6a
9d9e8e8d
73768383
5a596465
6e6d5c5e
79787b7a
58586063
84816a6d
94909491
76768687
6a676c6e
8686736f
b4b39e9b
8c8ab1b3
74728381
817e7f7c
80818185
7e7f8280
78797d7c
6c6f7577
75746966
9da08a8b
87858e8c
6f72787a
7775706c
77757e7e
4b4a5c60
79766463
95958f91
827f908f
6f6f7172
88897678
aaad9a9d
8a88aaaa
7e7c898c
74757f7d
6c696c6c
73726e6c
7b7c7777
80818482
8a8a817f
acada19e
85858e8e
726f7b78
74766e6d
7775807e
47485e5f
76796263
9494918e
82808d8f
706f7272
898b7877
abad9d9a
8a89a8ac
7b7f888c
75757f7d
6a6b6c6e
72706d6c
7b7f7777
81828283
89888082
a9aaa19f
85878886
81818185
8b8d8582
807d8d8d
47486060
5b5a4746
8b8b7073
98999592
95968f91
90929194
8888888a
8f8d9495
88888c8c
7a7c8384
65666c6a
66686262
7c7a6b6b
8a8d8887
8a878688
9ea29795
86858888
81848585
8d8b8385
7d809091
48476261
5d594647
8b8a6f73
97959495
97949290
90929195
8b8c8989
91909395
85888e8f
79788383
6766696b
676a6464
7a7d6b6f
8a8c878b
888b8484
a1a09695
7d7d7b7c
8d8d807f
a3a39c99
8a899fa1
5a5d6c6c
6664575a
8a8a7572
9c9d9292
9f9f9695
93939c9b
9390898b
999a9c9f
8687908d
7f7f8281
72727573
6c68676b
7a7b6d6a
8b89878b
777a827f
87867c7e
7d7d7b7a
8c8d8180
a3a6989b
8a87a1a1
5c5d6d70
64665a56
8d8c7475
9c9c9393
a09c9694
94939b99
94948889
9a989c9d
87888d8e
827f8382
70737474
696c6b6b
7c79696a
8c8b8b87
78798382
84867e7d
a5c30114
ffb210e2
00003e66
3e660000
70003666
0fffc666
00000000
36da4000
fe800288
0dac2000
d06ac860
0e7e4274
5a92f288
94a6389c
6cba4eb0
9cceeec4
b4e254d8
56f626ec
28aa6c50
00000000
00000000
84838488
6b6a7476
7c7b7072
716f7d7b
5c5b6260
72716361
5b5a6f6d
64665557
9b9a8685
a4a7a6a3
b6b6aaaa
b0b1b9b7
93909c99
9a998c90
9a9b9d9c
898a9291
6a6a7d7b
54545553
70735a5a
8e8c8585
87838486
6a6a7473
7a7a7172
716f7d7d
5b5e6261
6f726165
5c5a706f
62645457
999d8684
a6a5a2a6
b3b6acad
aeb0b6b6
9092999a
99988d90
9b9d999a
8a899293
6b6d7d7c
53535455
72735c5a
8a8a8282
92949495
78758380
8181787b
7f7f898a
60636c70
65686160
5b5f6b6a
706d5d5e
a6a68e8f
b8b7b1b3
b5b8bab8
9999acaa
80808485
8b8d8385
84848b8b
7c797d7c
686b7472
5d5c595b
7271625e
8c8b7d7e
94929798
7575837f
82827b7b
7e7c8788
63606f6e
68685f5f
5e5f6a68
6e6c5d5e
a5a88e8d
b7b5b5b1
b7b6b8b8
999badab
80848687
898c8786
82858e8b
7a7c7d7b
68687270
5d5c5958
706f6060
8c8a807f
8d8f8a8b
86858685
97998e90
90909e9d
68677d7d
6d6c6a6b
72747a77
8e8e7d7d
b9b9a6a8
cbc9c6c4
bcbac9cb
7d819fa0
5e5d6665
61636260
62616567
79766c69
7e818380
58556a6a
52534d4a
79756164
8c8c898a
85878585
99988d8c
908f9e9e
666a7e80
6c706768
74757877
8b8b7d7c
b7b7a8a9
c9cac6c5
bbbdcac8
7e7d9e9f
5c5d6563
61626162
5f636766
77796c6a
7e7d8183
5659676a
534f494a
78766464
83847f7e
92928688
9d9f9a9b
8c8e9e9e
6d718485
6c69706f
72726d71
a0a18584
bfc0bbb9
bebec1c5
a6a5b3b4
6c6b8689
45464f4f
4a4a484a
53554f4f
8a86706f
9e9b9d99
61627f7d
4c4d4b47
7f7d6466
85847c7e
928f8685
a09d9a9c
8a8b9c9f
716d8285
696b716f
71726e70
a1a28587
c0bfb9b9
babec5c4
a3a5b5b5
6c6b8789
47475052
46494a4a
55544e4f
87867070
9e9a9a99
62607d81
4c4c474b
7f7e6466
74716d6b
8d8e7b7b
9a999a9b
81829591
70707e7d
69697274
6d6f6868
66687572
73706c6c
6c6c7674
50546362
53504c50
67656565
45477979
5a5c4e50
85897572
9b989a99
5d5c7f7d
514d4545
888a6969
70746c6b
8d8e7a7b
9b9c9a98
7f7f9495
726e7b7d
6a677376
6d706668
67677275
7273696c
6a6b7775
50506664
504f4f4f
64646463
46477577
5c594e51
87877375
97989799
605c807f
4e4e4745
8a8b696c
71717576
82817677
8d8a898d
7d7e868a
71737f7e
50516a68
58564a48
6769706f
7c7b7474
78798282
595c7473
59585052
74736a69
68688588
67666664
7b7d7776
8384817f
62637574
61635458
9c9b8281
74757577
80807576
8b8b898c
7e808886
726f8180
52506969
5558474a
69657071
7d7b7272
78788180
5c5c7274
565a5050
75726a69
66688789
66666665
7a7a7776
82828081
61637477
61615655
9a9c8280
7d7e8382
7b7b7d79
7b77797b
79787979
7276807e
4d4d686a
53554345
625f6865
77786868
83838484
6b687c7d
6e706b6b
837f7a7b
7f828b8e
6365706f
6a6a6665
6e6c6866
5a587778
8c8b7c79
817f8c8b
7d818181
787b7d7d
77777d7c
7b7b7979
75747f81
4e4b6a6a
57574745
62616568
79776a69
7f838482
6a697f7d
6e6d6968
80817c7b
807f8b8a
67636e6d
6a6c6666
6b6c6866
5a5b7a77
8e8d7b79
83818c8a
98989699
8384908d
7474797b
797d7777
7c7b8784
53566d6f
61615153
6d707173
80827376
84858686
66697475
7a7a7071
87868685
93948e8c
63637979
676a615d
7272696b
68666b6d
95958181
91939594
9796999a
80818f8d
74757978
7a7b767a
7c7a8785
55566d6e
5f615454
706e7172
82807474
84828587
68677478
7c7d706f
87878785
93938d8d
62657776
6b675d5e
7072686b
67676d6e
95948380
90949797
a8a8a6a7
8e8c9d9d
83818584
84888684
81808c8c
60637676
6c6e6365
84848589
80818080
77787a7a
68696b6b
82837a79
7e828686
97978383
63627a78
706e5c5f
87837777
6b6c5d5d
91938381
96969898
a8aaa6a8
8e8d9c9d
7f828885
88878283
7e80898c
63627275
706f6265
85828889
82837f7e
77787a7b
6b696c6c
84847c7b
82808282
95958686
6362787c
72725c5b
84877a77
6c6e5d5d
95918080
9897969a
b0b2b6b8
9595a09d
8e919392
8e8e8e91
81849090
61607071
76796c6d
7f7f7575
85838586
706e7b7b
74736968
7e7d7d7b
71737373
97957c7f
64627b79
76756160
8d908383
6a665454
8b887478
8b8b9093
b0aeb6b7
9594a19d
918d938f
918e8f91
80839190
60647174
75776a6b
7d7d7373
87838685
70707c7e
73756b6a
7c7b7a7a
75717575
96978080
65657a79
76785d60
8c8d8583
6a695255
8b8b7578
8e8e9291
a8a7b4b7
92929495
95979794
92929796
7f7d9594
595c6c6b
72746467
84857c7c
7979807f
62646a6c
77766867
85868684
8687827f
88888a8a
5b5c6a6d
6d6c5a5c
78797171
71725e5b
96928986
90909596
a6a6b5b4
908e9294
96949494
95949897
7e819395
5a5c6f6d
74706367
85867c7c
787b7e7d
62646b6c
77746668
84838583
87888381
88898d8d
5d5d6c69
6f6b5e5c
787a7574
73705b5a
94938a87
918f9295
989bafae
80808482
898a878a
8e8c8e92
83849192
63637575
76726b6e
84867f82
7b7b8382
6b6f6c6d
7d7f7373
76737c7e
7f7f7372
797b8283
59555e5b
61625658
595c5b59
787a6665
99988f8c
93929797
9798adaf
83818282
888b8888
8f8c9192
83809492
61637676
72746a6d
84848183
7a7b8483
6c6f6b6e
7b7d7573
74757d7f
807c7475
7978837f
59565e5a
62605a57
5c59585a
79776669
95958b8c
95929a99
8a8ba0a1
6d707575
79787074
8b8c8584
8d8d999a
7e7b8a8b
7f7d8283
7e7e8184
716e7b7b
726f6769
7f7f7a7c
66637274
76786767
73717a7c
59595659
5b575857
48484848
797b5f5c
898c878a
787a8182
8b88a1a1
6e6f7574
75757172
8b8c8788
8e90989a
7c7a8788
7c7b8381
80808081
6f6e7a7e
726f6b68
7d7f7a7b
65637376
77766465
71757a79
57555956
59575755
494b4749
7c7c5c5f
8c898889
77778181
7f829394
64616e6d
6f6d6162
94928484
9b999f9f
98999b9b
88889b99
71727f7e
67696d71
73746968
7f7d8280
60616d71
726e5f60
74757878
5e5f625e
5f615c5e
524f4d4f
84826260
98979390
8c8e9394
837f9091
60616f6e
6f6b6164
92958386
9c98a19f
96989e9c
85869999
70717e7d
6666706f
72716669
7e7f8281
605f6e6f
70716060
77787778
5e5e5e60
605f5c5e
51514b4c
83826260
95969394
8b8b9090
83858a8a
66627473
6a696161
94958081
9e9da09e
a5a6a4a4
8e8fa7a6
686c7d7d
62616566
72726a6c
79787c7b
63626d6f
74736061
80817b7d
6a69686b
72746567
65656562
87866e6d
98979492
9394989b
81848a88
66657676
6767605e
95928182
9e9ca1a1
a4a6a4a6
8f8fa9a9
6a697d7e
62656663
72766c6c
7b797a7d
6163706f
70716163
7e7e7c79
6a68696c
76766566
66676665
84846d6e
98989191
9397999b
7a7b787b
6d697779
65686465
84837577
89898e8e
99999895
8c89a4a4
64627977
63605b5e
7c7b6f6f
797a7d81
6d6b7372
7475686b
82837a7b
6b696a6c
7b7d676a
69696a6d
7a7a6866
95948d8c
90909397
7c7e787b
696c7676
67676164
86837575
8b8a8d8b
9b9a9894
898aa3a3
63607975
64605c5a
7b7b6d6d
7a797f7e
6c6b7475
77776c69
81807b7e
6b696a6d
797b6b6b
686a6b6b
787a6666
94958d8e
8e919595
83868c8c
89878283
9a9d9693
9f9e989a
bebeaeac
a9a6b9b7
84839796
59596b6a
5f5c534f
85857070
8182878b
7a7b8383
7b7a827f
88898a8b
72738281
68686969
7b7d6f6c
8a898585
75758284
54536665
84858989
89888583
9d9c9396
9d9d9b99
bdbbabac
aaa6b7b7
83849795
595a6a6d
5c5c504f
84856f73
83858887
7a7a8482
7e7c8381
8788878a
75728482
6a696968
7d796e6f
89868486
76748380
54566666
7f7f8989
85827b79
b0af9e9e
b6b3adad
cdcec3c0
9496b7b8
7a777e7d
6f707574
72726e6b
73757674
77777876
77777d7e
807f7d80
90908b8e
79758685
6a676e6b
71706968
6d6f7171
6e706b6b
61616b6e
807d8889
84837b7a
aead9c9b
b5b6afb1
cdcdc4c0
9596b5b4
78787f7e
6f707471
70736a6a
74737675
75777576
7b7a7c7d
807f7e7d
8d908c8d
79798585
6a696a6a
6f6e686a
6e707272
6c6e6b6f
62636f6d
807d8482
7b7d7677
9e9e928e
a1a3a39f
bdbbafae
9294aeb0
7d7d7b7a
8c8d8283
7f818c8e
54576b6c
5b5d5351
76786e70
7f7d797a
7b7a8381
6c6e7571
7e7c7674
79787f7f
66687070
6d6d6b67
6a6a7474
80808383
7d7d7879
9e9f8e8f
a0a3a2a2
babdacb0
9292adad
7b7d7c7e
8e8c8182
81808b8d
54546c6c
5b5b5452
75786f70
7c7c787c
7a7b8182
6d6d7173
7f7c7878
77777d7f
6a69726f
716d676a
696a7375
8d8e8d90
89868989
88888c8a
7c797e7b
a1a08688
9fa0a8a7
83848a88
91908585
807c8f8e
41415c5f
4744373a
6c6f5b5b
83837777
72737c7e
68686668
9090807d
83838e8f
62627172
6b6c5e62
6c6b7374
8b8b918d
86868986
898a8c8a
7a7a7c7f
a2a18789
a09fa6a7
80818a87
93938686
7c808f8e
3d405c5f
47433739
6f6d5d59
84817979
75747c7f
686b6565
8e8e7d80
8385908e
6060716f
6a69625f
6e6a7473
a0a19f9d
898c9493
64667879
57585452
84866665
a9a79d9b
8f8d9e9f
8a8e8788
73738889
33345250
38392c2c
67684f4e
7e7f7877
5c5c6d6d
5c5f5052
8a887679
817d8a8d
6569716f
83846f71
81818e8e
a0a19da0
8c8c9594
64637a76
58565452
86836467
a8a99b9d
908e9c9c
8a8c868a
72738b8a
33334f52
3a3b2a2d
68674f4e
7e7d7878
59596f70
5c5d534f
8a8a7675
80818a89
69656d6e
85846e71
85858d8f
a7a9acab
898c9b9c
55556c70
56534947
7b7c6767
9c998e90
8c8d9896
8e8f8c8b
6e708987
42405053
47493e40
61645153
7c797070
5759706c
50514c4e
72756264
7d7c7e7b
706c7373
96967d7e
aaa8ada9
a6a7adad
8b8a9a9a
5858706f
5455484a
7a7b6865
999a918f
8b8c9a98
8c8e8c88
6f6f8985
403f5154
48493e41
63655154
7a7a6f71
55576f6e
51544a4d
75766363
7e7d7f7c
6f6e7475
99957d7e
a9a8ada9
66677578
4f515d5d
73716461
65685051
817f7a78
898d8988
88878a8a
8c908c8c
72728888
59585e61
57565956
5a575755
6a6c6266
55576a6d
44444b48
63634f4f
7c7c7270
797a7b7a
a2a48789
c2c1bbbe
68697874
50505c5b
71706263
68645154
82827a77
8c8b8887
86848a8a
90908b8e
72758986
57576160
57565757
5b585558
6a6d6463
57586a6d
4847484b
6260514f
7d7c6f70
797a7a79
a1a48588
c1c2beba
77778787
57596164
71746062
7e7e6a69
89878d8f
75767f7c
7c7a7576
8e928b8b
82828c8d
73757573
65656f6e
494a5154
615e514f
6d6f7375
4f4d5a59
60614c4e
85867773
88848785
a3a28c8d
c2c4b7b9
78768888
59556564
74706461
807e6969
85888d8d
78787e7d
7b7b7779
8f8e8888
80818a8d
73737374
66666d6f
48485555
60604f4e
6e6e7674
4c4c5b5b
61624c4e
83847375
88848689
a4a28f90
c4c1bab8
89878e91
716d7c7b
7a7d7071
88897572
83839392
6e707777
797a6f71
898a8382
83838987
79777d7a
63627272
42424f52
58564145
7e807676
60626d69
78745d61
8c8c8585
84878987
8f8d8888
9ea09b98
8589928f
6d6e7979
7c7a6f71
8b8a7472
81829393
706e7574
7a767070
8b8d8385
8180888b
78777b7c
65627371
3f405353
55564342
7e7e7775
61626c69
7678605d
8a8a8282
86878788
8c8d8686
a09e9a97
86848786
82818281
8c8b8582
7c7d7172
8c8b8989
7677817d
74757471
8c8a7d7b
88868d8c
787a8182
6b6c7370
4b4a5c5b
55584747
8e8d777a
7e7c8081
91917e7c
8b8c9091
7f818682
7b79807e
7e7d797a
84848988
7e818483
8f8f8483
7c7d7071
8b898a8b
79757f7e
76767473
8a8d7e7c
8a878f8d
7b7b7f82
6d6c7471
4e4e5f5d
55544945
8e8b7a79
7a7b8384
91917c7c
898b8f8e
81818684
797a7d7e
7d7a777a
78788585
5d606a6a
74746462
807f6d6a
8481878b
6c6d7775
75726f70
83857d7e
82828585
797a7f7f
87878082
6d6c8081
5f5d5c5c
8f8c7778
99969392
a8a9999b
8a8c999a
74727b7c
60647070
60615a5c
7b778384
605d6868
72766665
807f6a69
8381888a
6d707676
72746f70
84847c7e
82858688
7a797e7c
87867f7f
6d6a807d
5d5b5c59
908f7675
96979290
a9a69d99
8c8c999a
74757d7c
6360706c
5f615c59
83838d90
6c6d7876
7475696c
7878696b
7675817f
6d6c6a6b
72736f6d
817f7a7a
80808481
79767d7e
a7a79597
918ea2a2
68677374
8c8c7173
a7a69998
aaa9a9a7
8784999b
6a6d7579
51516060
595d4e4c
8683908d
6e6c7576
77746c6a
7a78696a
7775807d
696c6c6d
75756c6b
807e7b7b
81838080
78777d7d
a5a59797
9090a4a2
676a7574
8d897375
a3a49796
a9ada5a7
86859b97
6e6d7877
53546262
5b594f4f
62626e72
53505b57
63664f50
76767072
6e6c7475
6c6d676b
74726c6b
7e7e767a
84838483
797d7e81
b2afa0a1
a0a0aeb1
75778283
88857170
a1a29391
9e9fa09e
8280908e
6a6a7477
51535f5f
68685654
64647172
52515858
65675251
7675716f
6d6c7578
6d6b6769
72736c6b
807f7676
83848383
7a7a827f
afb19fa0
a3a2afad
76748182
84847171
a29e9093
9c9ca09e
83828f8f
68697375
51545d60
6b6a5553
75768384
59586766
6a665657
76767874
6a6c7272
68646664
797a6d6e
807f8080
797a7c7f
71727777
a4a09798
9e9fa3a5
7e7e8989
8182726e
8c89817f
89888688
7d7e8583
6f727a7b
62626a6a
83806a69
75768183
59586667
67665855
76757778
6c6c7572
67666565
7a766e6e
807d7f7d
7a7b7c7e
71717877
a1a49997
a09ea2a4
7e7f868a
7e7f7171
8d8d7f83
8a898989
81818484
70737a79
5f5f6869
84806c68
8682908d
696a7476
6c6d6365
7f7d7b79
504f6967
5f5e494a
90907d7a
8a8c9491
7a7c8283
82807b7b
90908a89
98968f90
8886888a
7c7c7976
73707476
716e6d6f
7b797676
827e7f7e
79797d7c
9a9a8283
83838d8f
68687776
6d6e6666
7e81797a
4d4f6769
6260474b
8f8f7c7c
8d8d9495
787b8183
81847c7d
8e8d8a89
96959292
86868b89
7d7d767a
72727675
70726e6c
787b7576
7e807d7f
7a7c7c7c
99988584
88888d89
80848886
80827e7f
84868a8b
4e4d6a6d
50523f42
83816769
96978e90
91909393
8f919090
86878e8b
92938889
8a8b8c8a
81828182
64687376
65666464
726f6b6b
89887e7e
87858888
9b9b8b8b
8b8a898d
84848585
82817f80
86848d8d
4a4d696c
53523f3f
80816767
94938f91
90919090
8e8d8f8f
87898a8d
94938c8b
8d8e8e8e
80828585
68667273
65646464
70726c6d
87877b7b
86878787
9b9c8a8d
a5c30114
3f0e1022
00003eb8
3eb80000
1800399a
46ffce14
00000000
204c4000
fe800290
0fa02800
cc6ae660
887e9074
e8923e88
28a6409c
1ebaceb0
a8ce96c4
90e24ed8
52f606ec
fc704f64
00000000
00000000
6e6f7d81
66696063
7b797271
5f5e6d6e
6468605d
72737471
565a6662
75775c5d
999c8e8f
95949996
b1b1a3a2
adadbdbf
9b9ca6a7
9b9a9c9a
a2a19c9f
a1a1a2a1
7f7d918f
5d606364
73736160
8d8d7f82
7272807e
6a676462
79787273
5c607171
65685f5c
71717575
56576466
77755b5c
9b988f8e
92929595
b2b1a1a1
adb0bdbb
9b98a4a8
9d9c9a9a
a2a29f9e
9f9fa0a1
807c8e90
5c5e6165
77766362
8d8a7f7f
7c7c8986
70706a6e
84827879
63637576
605e5f5f
6f6f6b6a
56596262
7576605e
a7a49393
a9a9a8aa
b5b5b3b6
9da1b6b6
8b8c9491
9996928f
91929999
86838c89
68657876
55575051
78745e5c
8e8b8183
797a8989
73716a6a
83847779
66647677
61605d5d
6c706c6b
58586360
77775e5e
a5a59793
aaabaaa7
b5b5b6b6
9da0b5b6
8c8f9195
98999092
92959a96
85868b8c
69697777
53545050
76755d5e
8f8e8184
86869392
7c7b7779
91908282
76778581
62606664
6b6b6766
62606463
83846d6b
b1b1a0a2
bab9b7b9
b0aebcbd
898aa4a1
7e7e7d7c
8787827f
7a7c8484
7a787a7a
696d7471
5b5a5658
6d6f5f5c
8a867a7b
82839595
7d7d787b
8e8d8184
74758485
625f6266
6c6c6864
63636665
84866c6e
b4b3a1a1
b7b7b7ba
aeafbdbf
8989a3a4
7d7c7f7e
8487807f
7b7d8282
79797c7b
6b6c7571
5c5a5959
6d705c5f
878a7c7c
89878b8c
918e8886
a19f9597
86839190
6c6a6b6a
77746f6d
7a777677
a19f888a
c2bfb7b3
c5c8c7c7
aaabc3c4
6b6d8c8f
5a5c5c5d
625f5c5e
63656060
7c7b716d
83838688
57546666
54524a4a
79796564
89888d8c
918d8888
a29e9796
85829190
6c686d6d
76736b6e
777a7474
9ea1868a
c2c1b5b6
c6c4c6ca
acabc7c7
6c6e8f8c
5b5b5a5e
62605b5c
6163615f
7c7c706f
83818488
57536864
5152484b
7c7a6366
83838384
9c9c8d8f
a29e9f9f
8985898d
73727374
6c6b6c6a
7d7c706e
aeae9797
bfc2bdbf
8080787c
73717878
55545c5b
7170605d
7e7e7b7a
67646b68
918e6c6f
9a9a9ca0
5b5c767a
51504744
86866a66
86858281
9a9d8e90
9f9f9c9d
87878b8a
70707274
6c6c6d6b
7c7f7172
b0ae9995
c2bebec1
82807a7a
7171787b
56575c5a
6f6e5c5d
7d7c7b7d
64676768
8d906b6f
98999d9f
585a7a79
4f534647
86826668
74766e6e
97978889
99999a9b
7d7f807f
7574716e
65666e6b
7c7f6c6d
a9ac9897
a8a8adaf
85827778
7a788084
6e6e6a69
80807272
89888485
6b6a7879
8e8d6665
98959799
55587877
55534144
9190726e
74746f71
979b8986
95959a9a
7e7c807d
7673726e
66656a6a
7d7f696c
adaa989b
a5a7adab
85867677
7c7b8082
6b6d6b6a
807f7375
86898685
6d6b7c79
8e8d6365
9599979a
57567977
52534243
8f8e7070
75737476
8b8b7f7c
8c898788
82847b7b
6d6d7676
47455557
6666514e
8e8f8084
83848786
85878382
7273807f
72766a6b
86857f7d
918d8b8a
6b6f8986
797a6161
81807d7f
6764726f
8f8f777b
98959895
74747573
8a8c807c
898b8686
82837d7e
6d6b7575
49485557
66664d51
90908383
80848a8a
87867f82
74717f80
7473686b
8586817e
8d8e8a8a
6c6e8889
7c7c615e
82807d80
6564726f
908c7977
94959697
7a7d7e80
7a7a7b78
7e7b7979
82807477
6c6f7674
48495756
65615252
76767575
6366686a
787b8280
6c6d7776
7c7d6f6c
80848181
8d8e8084
6d708889
6869615f
6a6a6868
61626d70
85857571
8f8e9091
7b7a7e80
7979797a
7c7a7779
81807675
6f6d7678
494a5653
6463524e
75757577
66646c6c
787a8480
6d697875
7c7f6c6e
80828585
8c8d8283
6c6c868a
67696060
6a696867
61606f6f
85877475
908e9390
92939899
7c7b8686
76787070
8a867979
76747f80
55515e5d
6a6b5d5e
6c6f7374
585c615f
787b8282
6b6e6e6f
7e7a7478
77757b78
8a887a7b
6b6b8685
68686260
76736a69
6c6d6a6a
93918484
90909397
92929a98
7b798384
78797372
87887777
72757e81
51555d5a
6b6a5b5c
6c6e7372
5a5c5d61
78798283
6d6b6e6c
7d7d7676
75777979
88887b77
6b6b8786
6b686060
74746d6a
6d6b6968
91948083
8e8e9796
a09eabaa
8686928f
87877f80
8f8d8685
787a8281
62626568
72726b6c
6e6e7676
5c5d6364
6c6b7675
6c6d6562
84857b7a
83828582
8a888b88
64647678
75745a5d
878a7b7d
74756061
95948985
91909796
9d9faaa9
8988918f
87868382
8d8d8385
7a798284
63646966
71736b6a
70707373
5e5e6561
6a6b7875
6d6c6563
86847979
84828581
898a8787
62627676
75725d5d
878a7e7e
75716262
94968985
91949998
a4a1b1b0
93919294
9293908d
95968d8d
77798788
67666668
7d7c7571
7d7c8080
67686e71
54515251
73755759
86878787
9290868a
898d9998
64607274
797a6665
90928485
71715556
8a8c8887
7a7a8284
a0a2b4b2
91929694
9090908d
9695908e
76768686
66686865
7a797574
7d7a8282
696a6e72
52515355
72745759
88848683
92908986
8c8a9595
64647071
7c786564
8f8e8484
73745654
8d8c8487
77778381
9698aaa8
95968f8f
9b9b9697
96969392
71708385
62635f61
78796b6b
82858282
7274797c
62646265
81816b6c
807f8986
8a898185
7c7d8c8b
5d5d6867
6f6e6163
79787275
797a5a5a
96948e8d
8b8a9495
9696a7a7
95948e8d
9a989697
96969291
70738286
62635d5d
7c796e6b
83858081
7476797a
64636461
827f6a68
81808689
8a898181
7c7d8e8b
5e5e6668
6d705f63
7b787473
78775959
97988f91
8e8e9294
85879b99
8b8a8282
8f938887
96948a8d
79778584
68696766
7e7b7372
82848686
75757f7e
71716768
827f7877
73727d7c
8280777a
6f6e7f7f
56595c5b
5e615c5c
5e5f585b
7e7d6d6e
84848183
70707475
87889c9d
898b8181
93908787
94948b89
79798785
676b6968
7a7b726f
86838286
75727b7e
70736768
817f7a78
6f737b7a
827f7977
6e6c7f81
5659585c
615d5859
5b5e5859
7f7d6b6e
85838183
726e7778
78798c8c
75736c6e
87887475
999a8587
8c8c9091
817e7e7f
7e7e7d80
7c7d8180
696a7575
79786a6b
7c7c7f82
6062696a
7b7a706d
68697c79
59585a57
53565857
4d4d4445
7f816265
8b8c8789
7679807f
7a7a8d8f
74766b6d
87847275
98988586
8c8c8f8e
80817f7d
7f7f7e7c
7e7f8082
686b7577
76786c6c
7c7e7f82
5f606a69
7a7a706e
6767797c
55565656
5654565a
4b4e4845
81816361
88888989
7977807d
71728482
63626060
85836a68
a0a38d90
9d9c999b
97959896
81828a8e
6e727678
68676a6d
7b7c6e6b
78778887
5a5a6765
73766568
6a6c7877
5c5c6160
595a5e5d
53524b4c
89876864
99999193
8c898f92
706f8084
65636061
85836867
a1a18f91
9c9c9c9c
97969897
7f818e8c
716e7975
67646e6b
7a796d6e
7b7a8685
5a5a6866
75726666
6b6b7779
5e5f605e
5b5c5e60
5453484c
88876466
99969391
8989918e
79778482
615f6363
7f7e6464
9ea19191
a5a69e9b
a8aaa6a4
8485999a
65697171
66636664
79796e70
72737e7f
5b5b6869
75746868
76788181
67696968
71706c6a
68666061
8a8a6c6f
999a9295
96939a97
76768584
605f6363
7e806064
a19f908e
a4a29b9d
a7a8a8a7
86869896
68677474
65676766
7776716f
72747e7d
5f5f6968
78746a68
78767d7f
6b69686b
6e716a6d
69656160
8b8a6d6d
9b9b9692
9493999a
87878b89
92938e8d
8e8d9495
83818385
acad9797
bbb9bbbb
8d8da6a6
5557716f
57544a4e
80826c6c
7c7d8b8d
78777f7e
7d7e7f80
84818382
79777f7e
66636c68
7a766b6c
94929090
76768e8e
4c4f5f5f
88898d8b
90928e8e
8f909596
84848484
acad9798
b7b9bdbe
8d8fa8a9
57596f73
54534c4d
81816a6d
7e7b8c8a
77797e80
7e7e807f
84858080
7875827e
63656c68
7979696a
9294918e
76768e8d
4f4c615e
82848c88
88898380
a19e9997
a3a39c9d
bec1afaf
a5a6b8b8
84829694
61617171
5e5d5857
7f7b6e70
7e7c8787
7a778783
7c7c7e81
8a898583
7b7a8884
68656e6c
716e6968
8284807e
787b8183
61607270
8383898c
878a8081
9ea29596
a4a59f9f
bfbdb2b2
a9a6b7b7
82859493
615f7373
5c5c5554
7f7f6c6e
7f7c888b
78768687
7f7d7f81
898a8482
7d7b8484
69676f6c
71706768
8181807e
7a7c8483
6062706f
7c808a87
81847978
adab9a99
b2afacac
c7c6bec0
9a9cb4b8
777b7f81
74747877
74747375
6d707575
6f6c7473
75777c7a
7c7d7d7d
8d8d8788
7b7d8786
6f6e7173
6c6f6e6c
6d717171
6d6b6c6c
6d6b6e6f
7d808a89
8583797b
aaa9999d
b3afabab
c8cabebc
999cb6b5
797b8180
73747777
70727472
6f6e7576
6d6b7472
75787e7e
7c7c7c7e
898d8488
7e7c8789
6f6c7271
6f6d6a6b
6d6d7572
6f6e6c6c
6a6d6d6d
807f8483
7c7b7b7b
9c9c8e90
9b9a9c9d
b8b4a5a7
9899afac
7e7b817f
8d8a8480
81848d8d
56527370
52514f4d
70746967
7b7d7676
7c7c8081
6e6e7475
7e7e7273
7e808180
6a6c7778
69696565
74747272
80808687
7c7c7978
9e9a9091
9e9e9d9d
b8b5a6a5
979aaeae
7d7a8282
8d8d8080
83818f8f
53527171
50544d4c
7071666a
7d7d7a7a
7e7c8181
6f6d7673
7c7a6f6f
8081837f
6a697679
6c6b6666
73727072
8e8f9190
8a898a89
84838888
74737878
9c9b8183
a0a3a6a5
8485908e
8f8c8682
83859192
42426666
3d3d3536
67664f53
7e817473
7676817d
66646968
86887072
8e909093
68697c7e
64655c5e
75786e6e
8d8d938f
8a8a8b88
84848b89
73777976
9a9c8082
a0a2a5a6
83858f8d
8b8d8686
82819190
40406966
3c3b3633
696a5052
81807473
7878817d
67656b6c
86867470
908e9192
686a7b7f
67675c5b
74787071
a1a29ea2
89879599
635f7673
51504f4f
7f7f605f
a6a99898
9591a4a0
88888c8b
7a7b898c
34355759
30332528
605f4645
7d7b726f
62607375
53575153
7f7d666a
89888c8b
6b677876
797a6669
91918a8e
9fa1a2a2
87899596
605f7473
54504e4c
817e5e60
a6a99697
9491a1a2
8a8c8888
7c79888c
36365858
31322527
62634646
7b7e7072
63607376
53545253
7f806866
86898888
6b6a7877
7b7b6568
8f928c8e
8985918d
7170777a
79797774
53564948
787b6668
98998b8d
8d8f9999
8c8e8a8a
78778887
43465959
4a48403e
5f5e504d
79776a6a
615f7375
4e4f5152
67695656
7c7d7577
6f6e797a
85857072
afafa4a1
86858e8e
6e6e7777
78787476
57534a48
7a786865
98978e8c
8d8b9697
8c8e898a
7977898a
45425958
4646403e
5e5e4e4e
76786c6b
60627571
4e504f51
6b6a5658
7e7f7976
6f6e7b7c
86886f72
b2b0a1a4
8283878a
7f7e7e7f
81818386
69695152
827f7c7c
88878985
87898b8c
918d8a88
7b798b8c
5b5b6462
585a575a
58575955
66685f60
60626b69
47454f4d
54554948
76756767
7a7a8181
918f7e7e
c1c3b0ad
82858787
817e807e
80828585
69665354
83817a79
878b8785
85878a8b
8f8e8889
7d7d8a8b
5a576566
59585a58
55555758
69695f60
5f616b69
44465050
53574a4b
75766766
7c7b7f80
8f8d7d7e
c0c1afac
76778583
61626867
72736768
83836c6a
87888e91
7578807e
7b7b7673
928f8787
84828c8e
74727a76
6c6c7172
4848575b
5a5a4a49
70736e6d
54546765
55574d4e
7c7e6f6c
85878a8c
93948786
bbbba9a8
777a8687
62606968
71736b68
83826b69
898a9090
76747e7e
7a7c7673
92928685
85848d90
72767677
686b7575
47495b5a
59584a4b
70716e6c
54566663
53574b4a
7b7d6c6f
86868989
93938789
bcbba8ab
82828f90
6b697175
706f6062
6f6c6165
84867d7d
80838283
807e7f82
8d8a8280
8682908f
777b7d7c
67687475
44425856
4d4e4040
787b6a6b
65657675
6a685e62
86877e80
84888c8e
88878483
9a9c9191
83838d8e
6a6d7373
6d706361
6f6f6561
82847e7e
80838185
81827f7e
8a8e8083
84848f8f
797b7d7b
6b697877
43425557
4f4f413e
7c7a6a6a
68677376
68686160
88848081
86878f8c
868a8386
9c9b9390
63647172
52545859
74766b6a
807e7072
89898b8c
78797d7d
74747574
85877e7e
7e7b8b8d
73737876
6d707674
4f4f6264
514e4545
83846b6c
7e808688
84857b7a
8e8b9392
7e808b8a
7e7d8281
7a787b7b
62616f6f
52505858
74726b6a
7f7c7171
8c888b8d
7578807f
73767574
87877d7e
7e7e8f8d
71727978
716e7574
53526462
51504945
82826a69
80818787
85857d7a
8c8c9495
8182898a
7e7e7f81
797a7a78
74748183
585b6466
83807c78
7e7c7676
8a89888c
76758281
74727173
8383777b
76738a8a
73747373
89877e7d
74718583
5c5c5e5e
82856969
92969292
a1a09997
9593a5a4
77788686
6c6b7275
5a5a5b5e
74748584
5b596364
82817c7b
7e7d7877
8b8b8b8c
79757f7e
74737374
82817b77
75768a8a
74746f73
868a807e
72748383
5c5a5f5e
81856b6c
93958f92
9ea0999b
9295a6a8
79758384
686a7272
5a595c5d
605f686a
53525e5b
81807373
7c797371
8a898787
77797f82
71727272
7f817775
6c6b8987
7e7e6e6e
a5a78e8e
9a9aa5a4
6b697d7e
82806e70
a0a0928f
a7a8a6a5
9290a5a6
736f7f81
5f5c6b69
504e4b4f
5f626967
51555e5c
7f817272
7c7c7273
89898587
79787e7f
73717072
807f7674
6e6b8a87
7c7d6d6e
a6a5918e
9996a6a6
6a697a7c
7e7f6d6e
9f9e9090
a8a7a5a5
9290a7a9
6f707e80
5e5b6a6c
50524b4c
61606e6c
4e515657
70746665
77796b6e
827f8380
6e717678
716f706c
7c7e7875
69688284
85867171
b2b1999a
a9a8b0b1
787a8e8f
7f7e7472
9b9a8d8d
9f9da39f
86879b9c
70727e7e
5a5b6667
57595051
63616f6c
514e5858
71726868
79796c6b
7f7f8281
6d717978
6e6e6d6c
7d7c7674
696a8482
85866f6e
b2b09b98
aaaab2b0
7c7a8b8f
7d7e7172
97998b8e
a09ea1a1
8a889d9b
706f7b7e
5b5a6965
5b5b4e51
70747f80
5a576264
69665756
83807373
5c5a6e6a
72715d5d
95968889
83839293
716e7676
83837172
a6a59591
a6a7a2a5
84828f8f
79777473
85888181
898a8d8e
80838c8a
72737c7c
61626d6d
706e5d5e
70738382
5a576363
68695559
837f7677
5c5e6c6d
71725e5e
96928a8b
87879091
71717776
82827373
a4a49492
a7a6a3a4
85818d8e
79797375
87888083
88888e8b
80848b88
75767d7c
62606f6d
6f70605d
7f7f8c8c
67677473
6f6e6362
7e7f7b78
5353686a
60604b4b
8d8e787b
90909192
787b8380
80817a7a
8e8f8485
999a8e8f
85858d8e
7a797d7b
77757b7b
6f707271
76767473
817f787a
797a8180
8a89787c
83828d8e
66677275
6f6e6265
817e7b7b
52536867
5f604a49
8f907a7c
908e9491
7b778182
7d81797b
8f8c8787
9b9a8e92
88858a8a
7b7c7e7d
73767c7b
6d6e7372
76787171
7e80787b
7b78807d
8b89797c
a5c30114
1f8c1062
00003f0a
3f0a0000
0b003ccd
fcffd5c3
00000000
3a704000
fe800298
11943000
426ace60
047e1274
84925a88
dea6249c
acbaa0b0
e2cee4c4
eee296d8
38f62eec
39215578
00000000
00000000
65617071
7476686a
76757e7d
67646968
77796b6a
6d6e797a
5d5c5d5e
86866e6d
8c909391
9492898a
b6b8a8a7
afadbbbb
9f9fa8a8
9898a1a2
aaaaa5a5
abaab2b2
83849c9a
6865706e
75786565
8d898081
62617371
78776a6b
75798081
65656866
78756d6b
6d6b7a77
5c5c6160
88886c6f
8f8d9391
94958888
b5b7a5a7
b1adb8bb
9b9da9a8
9b99a2a1
a8aaa6a7
aaa9aeae
84859c9c
65687171
76756565
8c8a807f
65627274
75736d6c
74707d7d
5c5e6164
70706463
68657371
58595b5a
8e8e6a6c
9d9f9e9b
a5a69d9a
bcbbb2b3
a4a5b5b1
9294999b
9a9c9c9d
9d9a9e9e
8b8b9898
6a697f7b
5c5b595b
7f7e6567
90918686
62667473
72756a6b
70747d7f
5d5d6061
6c706261
66667270
5b59585b
8a8d6a6b
9b9f9f9c
a5a39a9a
b8bcb1b2
a1a1b3b5
9290989b
9b9d9e9e
999aa0a1
8c8b979b
6a677c7f
5c5d5958
7e7c6568
908f8786
6f6f8080
7a797774
7a7b8487
63626d6a
64675d60
63636d69
5e5e595c
9193736f
adaea4a7
b6b5aeae
b1b0b7b3
8f8ea4a3
8b8c8a8c
93969293
89888f92
79798185
5c5c6e6e
595c5657
7d7f6565
93918886
7070817f
7a797477
7d7a8688
61616d6c
66646160
65636d6c
5e5c5958
93937171
aeaba4a8
b5b5afab
b0b1b4b5
9190a2a4
898b8c8d
95959195
8788918e
787a8185
5d5c706f
595a5456
7d7b6568
8f938688
7b7c8886
878a8285
87899794
696a7b7e
69676565
6e6d6d6f
6f70676a
a1a18785
bcbcb6b4
bfc1c1bd
a5a2b6b4
77778a8a
71747372
79797976
74737572
78797a78
68667678
5957585b
696b5a5c
8b887a79
7d7e8685
888a8181
888a9594
6a687a7e
65676665
6e6f6c6d
70706768
a4a18386
bfc0b2b5
c3c3bebf
a5a4b4b7
76768a89
72727171
7b7b7978
75727476
78777a77
6a6a7874
55595858
6d695958
8a897a76
898a8785
97979495
938fa4a3
71738986
6b6c6c6b
73726f72
88897675
b8b59c9c
c4c3bdbd
c2c1c1c1
9192aeab
6b6c7376
797a7073
8a868486
73718381
807e6768
90928d8d
4f507977
5a574748
89866b6f
898a8588
96989392
8f90a1a3
70718589
6b6d6a6b
73757373
88857877
b6b89d9e
c3c4bfbd
c0c2c2c5
9492abae
6c6a7675
7a797274
86888582
74748185
80806765
918f8d8d
4e527676
5757484a
88896f6f
8b8b8383
9d9a9898
898aa19f
75748785
6f707372
706d6c6d
92907777
babba9ab
b9bababa
adacb0b4
7f819b9b
71706f70
80827878
8a898788
76778b8c
726f6564
7d7c7778
51507371
5a584446
8f907773
898a8083
9d9b9b9b
8c8a9f9e
73768687
6f6c7070
6e706a6d
9192767a
bcbda9ab
b9b8b9ba
acabb1b3
7f7f9a9b
716d6f6f
8081797b
8c898484
7878898b
70726262
79797979
52506f73
585a4645
90927576
85857373
98959797
80809694
7274807d
6b687474
62646161
8e8c7072
a7a6a5a4
9f9e9c9d
9c9d9d9b
7978908f
72756f6f
7f81817e
86858181
77768a8b
67696161
6d6d6b69
6b6e6f6c
91938381
918e9898
85827477
96979594
82819697
76727e7e
6b6a7072
62605f5e
8c8b7074
a6a8a4a1
9e9b9c9f
9a9c999b
79778f92
76756b6e
817f7f7f
89868082
74748a88
66666364
6c6a686a
6f6b6c6d
90908083
8e919698
7a7e7677
82828985
797d8687
77798483
58596b6b
4b484545
7a7a5e61
8281888a
787b7a7d
7f7f7d7f
6f6d7f7e
79796e71
79787d7b
87857c7d
6f6e8487
676a6260
79766f6e
72706668
92928484
8c8c9193
7e7a7475
84868586
7c7d8a89
75798082
57586d6f
4c4c4946
7b7a615f
84848989
7b7b797c
80837c7f
6d6d7f7b
787a6f71
7c787f7b
83867979
6e708585
6b6a6064
777a6e6d
71716767
91938684
8a8b9494
787b7f80
72757b77
76777a7c
797b7f81
5e5d706f
4e4f4c49
7371605e
65657778
5e5b6161
6f726a68
6c6f7275
82827573
84868686
8b8c878b
6a687a7b
74715d5e
8c8a7e7c
706e6061
8e8f8985
7e7d8887
787b807e
75757878
77767a7b
78788080
5b5b7071
4c4d4d49
71705f5e
68657978
5b5d6363
6e6f6767
6f6e7673
80837276
87838385
8a8b8887
66667d7e
7071615d
888a807e
6e6d5d61
8c8d8986
7c7a8884
88889897
72717e7b
79767775
82838988
65617679
5a5a5858
6e6f6669
5d607074
4b4b5d5f
57575050
6c6c6164
84857f7f
8e8d8787
8a8a9193
65647878
77736664
8b8b8082
78785658
90908c8b
87858c8b
89869599
70717f7e
79777776
81808686
63657675
5e5e5456
72706966
5c607073
4d4f5c5e
55585354
6d6c6162
85847f7c
8b8a8886
8e8a9191
63667578
75766364
8c8b7e80
76785557
91928d89
87838d8c
9594a39f
83868d8d
8589878a
83858c8b
6d6a797b
6e6e6764
73757374
63637778
50506565
50514c4d
77786568
81837d7e
98968e8d
7d7c979a
5e5d6664
787b6b6b
8c908886
7b7e6669
87848284
70707679
91949fa0
84868b8d
88878688
87868c8c
6b6a7c7a
6b6c6867
73747474
63677678
504c6563
52545050
78796567
8182807f
96988b8e
7c7e9697
5c5d6665
7a796c6c
8c8c8788
7d7b6868
83878484
6f727977
9696a2a4
8f929392
8e919293
87899395
67677a7b
71716866
82807c7d
73728182
5a597371
56565451
807e696b
87878887
96978f8c
7e7d9595
615f6768
83817372
91918e8d
7e7d5e61
8e8d8c88
7a798183
9696a2a4
90929293
91929492
87879694
69687a78
71716865
82837c7c
73738284
5b596f70
58565352
7f826c6d
86888886
94968e8e
7e7b9794
63616667
82807073
928f8a8c
8180625f
8d8c8988
7b798083
8d8d9592
94979496
95939a9a
86889794
62637474
6a675c5d
7e817674
7b7e8486
6a677a7d
6b6e6565
86837c7a
817f8181
888a8485
676a8687
5b595c5d
6f6d6768
77777073
898a827f
8988888a
77787676
8d8a9692
97939793
91929c9d
88869898
63607374
6a685d5c
7e7e7577
7b7c8485
6768797d
6d6e6966
84837a7b
7e7e8581
8a868683
69698686
5d5b5f5e
6f6d6667
77787173
878b8083
85858988
78757778
7b7e8785
83848887
87898d91
8a899293
6f6c7e7d
7474686a
86877d7a
827f8887
6b6b7576
7674706d
797a7b7f
73747473
81817e7e
5b597d7a
57555957
59595c5d
63625555
81837272
7e808183
716e716f
7c7f8788
86838886
878a918f
8a899392
6d6c7d80
70716b6a
8684797d
82808685
69677776
76756d6f
7d7b7b7b
74737070
807e7d7b
5b5c7d7a
59555658
5a5a5b5c
63605856
82807575
80808484
706e6f6e
6a687878
706e7371
87868785
94939996
86848c8c
81837f7f
817f7e80
7b7b7d7d
6a676d6a
807e7672
6f72807e
67676465
7a7b7677
58567775
59575a56
4a495857
54544948
85856f70
8a8b8a8c
7a7b7b7c
6c6b7879
6f72706f
89888486
93949999
86868c8e
8081817f
7f808180
7b797d7a
686b6b69
82817373
70717e7e
64676263
797a7473
56577573
58595856
494b5759
56564847
88877270
8a8b8a8b
79787d7d
63647473
66646164
8f908083
9b9aa0a1
9a9d9e9d
93959b9c
787b8585
6f706e6d
6c6b6364
80817777
6c6d7e7d
605f5c5d
7679706e
6161797a
605e6263
53566262
5f5f5050
8f8e7874
98989697
8c8d8d90
61607575
63666561
90907f82
9e9aa0a1
999a9e9b
9591989a
7b7c8483
6d6c7070
6a696465
83837774
6c6e7c7d
615e5e5f
76797070
605f7a7b
605d6162
52556262
5d5c5350
90917677
98979498
8c8b9090
8f8f8887
94929392
827f8e8b
76777677
aba98b8b
bfc1c0c1
8c8dabad
58556f6d
5d5d5053
82816e71
7b788685
7a78807d
7f7e8486
7d80817f
6f6f7b79
60626567
7e7c6a6a
999a9597
7a7a9195
45465c59
8c8c878b
93949393
7f7f8b8f
76737575
a9a88e8e
c0bec3c1
8e8daaab
57556b6b
5a5d5252
7e826f71
797a8788
7a797c7d
81828584
807d7e80
73737878
62606765
7e7c6b6d
99999694
76799592
47455a5a
85878889
90928787
8f929292
95938f8e
b8b8a2a2
afb0bbba
88879f9e
57556e6b
59564b4d
82826c70
81828c8c
76798485
7b7c807f
83868483
7b7c8384
63666d6f
73736a69
8f8f8785
7d7f8d8b
59596b6e
8986868a
8f928888
92939396
91948e8c
b8b8a3a2
b3b0bcbd
868a9c9d
56576e6e
58594f4d
827f6c6c
807e8d8a
7a768483
7e7e8382
86868083
7a7b8082
65676f6f
72746b69
8c908585
7d7e8c8d
59596e6d
80818683
8e8d8180
a8a69c9e
aeafa7a5
c2c5bdba
9f9fb5b5
7e7d8987
64627070
62655d5f
7a7a7071
79788481
77788385
7c7b7e80
8b8b8486
80818988
69677071
696d6766
7c797776
74767a78
66697072
7e808587
8e8b817f
a6a49c9e
aeafa5a6
c5c6bab9
9f9bb5b8
7c808787
63627272
62645e5e
787c7373
78798182
79768583
7b7c7f7d
8a8d8786
7e7e8689
69677173
6a6d6968
7c797a79
7576787c
67686f72
7b798181
88897979
a6a89c9b
b0aeaba9
c2c2bbbc
9391b2b1
7c7b7c7b
7b7e7c79
77787b7d
64647471
65646669
78747776
7b7c7a7a
87878583
777b8484
71707373
71707471
6d6d7575
6a6e6a6d
6e707170
7b7b8585
88867976
a6a99f9c
adb0a8a9
c2c1bdb9
9392afaf
787b7c7d
7e7d7b7c
76787e7b
65677274
63666566
77777978
7f7c797c
85858585
7a798280
73707170
70707275
6d717272
6e6d6d6a
6d706d6f
8484888b
84857e7b
94929491
9595918f
b1b3a0a1
9995abab
817e8281
8d8c8484
8481908e
4c4d696c
4d4b4545
6e6d6163
7c7c7578
7c7e8081
6e6c7474
7e806f6f
84868889
6c6b7c7a
67656161
74736d6e
8181898a
83847c7e
92939193
95938f90
b1b0a0a2
9696a8a9
7f7d8383
8b8c8283
83828d90
4c4e6b6a
4c4a4646
6d706062
7d7b7874
7c7a8082
6a6d7473
80806e6f
86868887
6c6f7d7a
68646263
71746c6e
8f8f9999
8589898a
78778480
716d6a6d
979a7d7f
a1a1a6a3
89879192
908d8785
7f7d8d90
3c3d6261
38373232
66674c4e
80807272
73727d7c
625f6763
84826e6c
918e9292
6e6e8181
6a665f63
7a7e7377
908f9999
89898d8c
79768483
6e6d6d6e
9697807f
a1a0a2a4
88899091
8e8c8685
7e808e91
3b3b5e61
393a302f
67644f4f
7e817475
72727c7b
5f5f6667
82846f6d
8f8d9090
6a6a8081
68666160
7c7d7575
75768683
6363676a
6e6c6e6c
5654504e
84846867
a7a69b9c
8f8d9da0
8d8d888a
74768888
3a365756
363a2c2c
5f5f4848
7d7a6f6f
62607375
54505353
7a766264
88888786
6b6b787b
79776867
96968f8d
77748584
64646969
6e6e6b6c
58574c50
84846a66
a4a39c99
8d8d9c9f
8a8b8a87
76778788
36395754
38382d2f
62604946
797b7271
63627777
53515452
79766260
87858383
6c6e787c
77776b69
9799908c
76788784
66636969
686c6d69
5b5b4e4f
8080706d
98949091
8c899697
8d8e8889
73778987
4b475758
4f4e4543
5b5b5051
7572696a
61647173
4b4e5053
60615152
7d7b7272
74737c7a
86867473
b3b4a1a2
78788384
64666868
6b6a6d6d
5e5f4c50
80806f6c
94978f90
888a9394
8c8b8b8a
73768787
474a585b
4e4d4744
595b5250
7675686a
62607174
4c4e514f
63635251
7a7d7274
74727c7e
84857170
b4b6a19f
62617271
6162585a
76727173
736f5d5e
84858082
84878888
84868a86
8e8d8b8e
7c7b8b8a
605e6466
5c5d5d5f
53535659
6663595c
62626b69
46495253
514f4848
75736464
7d7c7d7d
8d8c7d7d
c1bfa8a9
62626f70
61605857
72737374
70735d5b
83858281
84878886
84868889
91918e8e
7b7c8887
5e606766
5d5c5e5c
54565a5a
6464595b
62616869
47485353
514e4746
72726263
7e7b7e81
8c8e817e
c2c1a9a9
80817a7c
7c7e7b7e
797b8082
6464504f
7e7d7374
8e8a8985
8c8c8f8f
8f928888
85838e90
7c7c7e7d
6e6b7979
44455b5a
54574745
74756a6a
5a596a6b
55534d4f
7d7d6f6d
88898c8a
91908789
b9b7a3a3
8380787b
7e7c7b7e
78797e82
60615250
7c7c7572
8b8b8889
898d908d
91918886
84858e8f
79797e7c
6c6f7977
45435758
57544844
74766c6d
59576c6a
51554c4c
7c7b6e6c
898a8c89
8f908888
b6b8a4a6
75766866
6b6b6f70
75767474
787b6463
87878788
7f7f8082
80807b7b
8a8a8084
81848786
79797d7f
68697473
41435857
4b4a4041
797a6666
6b6a7976
6c686263
87868381
88888f8c
85878683
90928a89
79776669
6a6c6e70
76767370
78796364
88888788
7b7f8080
7c807e7e
88888481
80838689
777b7b7f
66667575
41445657
4c4a3e41
7b7a6667
686a7979
6b686362
87888385
85898c8c
85868685
928f8989
7c786b6d
67676c6d
706d6566
76756665
86848282
7d7f8081
7c7d7b7e
81807c7c
797a7e7f
74737576
6f727375
56536665
4e514c4a
85826a6a
83878e8d
88858183
8f8f999a
7e7e8789
7e7e7f7f
74767879
78796f6c
66666e6d
716d6865
74746868
84868184
7e808284
7f7c7b7f
8080807f
797b7f80
70727575
6f707271
57546766
4e4f4a4c
8486686c
84848e8a
87878284
8d8e9a9a
81808a87
7f7f7d7d
73747675
6c6b6d6d
5c5c615e
7173686a
7a776f6d
868a8687
7a7e8381
77797b7a
7b7c7d7c
74737a76
74776e6e
8d8f7f80
7b7b8b8a
5e5b6666
7f826b69
94959190
a5a29f9b
9596adac
77798686
68687072
55555d59
69686f6d
5d5e5e5f
7273696b
797a6f6b
8a878787
7e7a8080
76777b7c
7d7d7e7c
75757a7a
73757172
8d8f8383
797a8c88
5c5f6665
7f7f696a
9896918f
a1a29f9b
9698a9ab
7a798487
6a667273
53565c5b
6a676462
5c605c5c
7e7b7678
7e7c7676
8989898c
777a827f
74727773
75768080
6b6a6f70
7f806e71
a9a69591
9c9babaa
6e6d827e
7d7e706e
9f9f8f90
a6a5a7a7
9091a6a9
75758183
615e6d6c
4c4e4f51
696a6164
5d5e5e5b
7d7c7975
7d7b7676
8a8c8a8a
78788380
74727376
77768483
6b6c7071
7e807170
aaa69594
9c9da8a7
706f827f
807e716f
9d9e9293
a6a6a9a5
8f8eaaa9
7572837f
5e5d6b6b
4c4f4f50
61606a6b
4d4e5856
6a6a5a58
7e7e7574
61646e6c
7f816967
91919593
7d7a8888
6b6d6f6e
88847172
aeaf9d99
a8a8b2ae
7d7c8d8c
7a7a7372
94978b88
9a9b9f9f
888b9b9d
73747d7d
5c5b6767
58595352
62616b6b
514d5558
696a5956
7b7e7675
63626d6b
82826b67
92929492
7a7b8887
6c6c6d6e
88847275
b2b29999
a8acb2b2
7b7c8d8c
7a7c7572
94988a8c
9a9ea0a1
8b879c9c
7270807d
5e5e6768
55585155
6e6d7f80
55575e60
6b6a5e5e
7e7c7a7b
57596668
74725d59
96938c8d
86839291
716e7874
80807576
a3a29290
a5a2a3a3
85818e8e
797a7877
84828081
84878a88
82848787
75767e7d
66657273
6c6c6265
706f807f
56576061
6a6a5b5b
7b7a787a
57576666
7273595a
96958d8c
82829191
726e7578
81817674
a1a19492
a6a6a3a1
83838d90
79777676
8683807f
8684888b
84848786
76777d7f
65667272
6c6c6161
