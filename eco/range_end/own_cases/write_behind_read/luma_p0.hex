a5c30114
00501861
00000000
40000000
1c000000
06fc0000
00000000
5d134000
80000000
10001000
d0806680
c0806a80
c0807480
30801c80
be805e80
12800880
a8801280
4080ce80
ffdcee40
00000100
00000000
55555859
59555756
56555758
59565956
57585656
59565958
59575558
56595558
57555655
58555655
58565658
58555857
59555857
55595655
59565758
58575555
58595858
56595856
59595856
56575659
59575756
57575556
55595755
55575756
59565858
57595758
56595758
56585856
57595557
55575559
59555958
55565856
55555655
57555857
56565656
56595858
55575859
56575955
58555758
59575859
51545555
55535155
53555353
53555252
53515254
53525451
55545253
54515453
51525154
54555251
55535151
51555453
53535452
51525553
52515355
51535355
55555353
52535253
53545552
53525252
53535552
54515255
54525552
54555155
52525251
51535555
52525452
54555155
53555551
51525552
55555351
53525453
54555254
51535451
54525453
53525554
53535153
55555154
53545554
55525153
41414543
44434443
41454445
41454242
41414245
43454443
43444342
43444541
44454242
43444242
41434244
41444545
43414245
41434441
45454242
41454443
45434242
41444143
42434542
44414143
44454342
45454143
43454445
45454243
43414141
41454142
43454243
44414342
41444342
42434344
45434545
45444145
45444143
45414141
42444342
44444345
45454542
42424241
43434343
43434244
53524f53
524f514f
4f524f51
4f4f5050
504f4f52
50505352
51534f51
50525252
514f514f
524f5352
51535350
52535251
53535050
53505152
50515250
53515050
5150534f
52525252
524f5153
53504f52
53535152
504f524f
524f5053
53534f53
51505051
51505053
52534f53
524f4f51
50525050
50535051
51504f51
4f535352
51515152
4f535151
53535353
52505152
50515151
52535151
50525153
5153504f
5f616061
6061625f
605f6261
5f5f635f
6062635f
60626263
615f6161
625f5f60
62606061
61626161
63635f62
62615f62
635f5f5f
635f6362
60625f62
605f615f
5f605f60
62605f62
61606160
635f615f
5f626161
63626262
62616262
62605f61
61626162
60625f60
61616162
5f626260
5f62635f
63636363
63606061
63616260
6063635f
61606060
60606260
62615f62
60626363
625f6062
5f61605f
625f6360
6e727070
7272706f
6e726f72
6e726e72
71707070
6e72726e
7272706f
726e7172
6f6e7170
706f7071
726e6e6f
6e6f6f72
6f727270
6e6e6e70
6e707172
70717070
71726f6e
716e7171
706f6e6e
726e7171
6e727172
716e6e71
7271706f
706f716f
72716e72
71716f71
6f706e71
70726e6f
6f727272
71717070
706e6f6f
6e716e6e
7072726f
7072716e
70727171
6f726f6f
6f706e6f
6f727271
7072726e
726e7072
6a6c696d
6d6b6b69
696c6b6a
6d696d69
696b6a6d
6c6d6a6b
6c6d6a69
6a696969
6b696a69
696b6b6a
6b696c6d
6d6a6a6b
696b6c6d
6b6a6c6b
6d6d6a6c
6a6a6d6b
696b696b
6b696969
6c6b696b
6a6a6a6a
696d6b69
6b696c69
6b6b696c
6b696c6b
6d6b6c6c
6c6c6c6a
6d6c6b6b
6c6b6c6c
6a6d6d69
696a6c6b
6a6d6d69
6b6c6c6b
6c6d6d6c
6a696b6a
69696a6a
696d6b69
6a6a6b6a
6d6d6d6c
6a6a696d
6b6a6a6d
62615f61
62615f60
5f625f60
625f625f
605f6063
61626362
62616260
615f6263
60616162
5f626063
605f6262
62616160
61626263
61626363
60606060
63626360
5f606060
61606360
62606161
615f6162
63636361
5f605f5f
5f636163
605f5f63
5f605f62
60606162
62626062
5f5f6261
60616262
5f5f605f
605f6062
5f626362
62605f5f
60606263
62626363
63606162
605f6361
60616362
605f6361
6262625f
5658565a
585a5758
5a5a5656
56585656
5a575758
585a5a57
59565656
575a5956
59595958
595a5956
5a595a56
57565656
5758595a
575a5958
56565859
595a5956
565a565a
57595658
57575a57
5a565a56
595a5659
57575958
58575857
57575758
59595958
59575a58
58575959
575a5657
59585a56
57585a59
5a5a5758
575a5658
585a575a
57575957
5a5a5959
56565656
5a57585a
58575857
59565a58
59585a59
55545352
55525552
55565254
54545654
53535252
55555355
53555654
52565655
56565554
54565554
54545452
54535654
56545553
53565253
56555555
53525354
52565655
52525455
55535655
55565552
52535352
54565456
53535453
54565253
56565253
56545554
53535255
56555255
53545354
52535256
55525255
55565453
56565556
53535455
54525653
54565256
56525255
52535555
53565255
56545655
4a4b494a
4a4b4b49
4b4d494c
4c4d4c4d
4c4b4c49
4b4b494d
4c4b494a
4c494c4b
4d4c4c4a
4d4b4a4c
4d4a494c
4c4c4b4c
4b494d4c
494d4c4b
4b4d4a4d
4949494a
4b4a494b
4a4a4c4c
494b4d4a
4b4a4c4a
494c4949
4c4a4b4a
4d4d4d49
49494b4c
4a4a494d
4a49494a
4c4a4949
4a4a4a49
4d494d4b
4c4b4b4a
4c4d4d4d
494b4a4a
494c4c4d
4d4a494c
4d4a4c4d
494c494b
494a4d49
4d4c4b4d
4a4d4c4a
494d494a
48464844
47484448
48474848
44474646
47454744
44464848
44474548
45464646
47454444
44464645
48474746
46464446
44484747
46464846
45484548
48474647
44444746
48464547
48444446
47464546
44474647
47454545
47454746
44474445
48444745
45484747
48454747
45474648
46454444
46464447
44444846
47484748
45474547
44474644
47484547
45484745
45464444
44464748
45474547
47444548
4a4b4e4a
4a4d4e4b
4e4a4e4e
4e4b4c4e
4c4b4a4b
4c4b4d4b
4e4c4b4e
4e4d4c4d
4e4c4d4c
4b4d4c4a
4c4e4a4b
4d4e4e4c
4a4d4d4c
4a4c4a4d
4c4c4b4e
4e4e4d4c
4c4b4a4e
4c4c4a4e
4e4c4a4d
4c4a4d4b
4d4c4e4b
4a4d4e4b
4b4d4b4d
4a4a4c4d
4b4d4a4b
4d4c4c4b
4d4e4c4c
4c4b4c4b
4e4a4e4b
4b4b4e4e
4a4e4b4e
4e4b4a4d
4b4a4a4b
4d4a4e4d
4a4d4e4c
4a4d4e4b
4c4e4b4a
4e4b4a4e
4a4a4a4d
4d4e4b4b
5c5b5f5c
5f5f5e5f
5d5b5f5f
5e5f5d5c
5f5e5f5f
5d5f5e5e
5d5e5e5c
5e5c5f5e
5c5e5c5b
5c5c5d5e
5f5b5d5b
5c5c5f5d
5e5f5b5f
5e5d5e5c
5f5b5e5b
5b5f5d5d
5c5b5c5e
5d5b5b5e
5b5c5f5d
5b5e5d5f
5c5f5c5c
5c5e5c5d
5b5b5c5d
5d5f5d5e
5f5f5d5c
5e5f5c5f
5c5d5e5d
5b5d5c5d
5b5f5e5b
5f5f5c5b
5c5b5e5f
5e5e5d5e
5c5d5e5d
5c5b5d5f
5c5f5f5e
5c5d5b5f
5f5b5b5f
5e5f5d5b
5c5d5c5d
5e5c5c5b
6b6a6c6a
6a6c6b6a
6c6d6a6b
6c6d6d6c
6a6a6e6b
6d6b6a6b
6d6b6e6d
6e6a6c6b
6b6e6c6e
6e6e6e6e
6a6b6e6d
6e6c6d6b
6d6e6a6d
6d6e6a6a
6e6a6a6b
6a6c6c6b
6d6a6a6b
6a6b6d6a
6b6a6c6e
6a6c6e6a
6b6b6a6c
6a6a6b6d
6b6b6d6d
6a6a6a6d
6d6d6a6c
6c6c6a6d
6e6b6d6e
6c6c6d6d
6d6e6d6e
6e6d6e6c
6d6d6e6e
6c6c6d6d
6e6e6a6a
6d6c6a6b
6a6d6c6b
6d6c6d6d
6a6d6c6e
6c6b6d6e
6b6b6a6b
6e6e6a6a
6a686b6b
6b6b6b6c
69696c69
686c6969
6a6a6b6c
6c6a6b6c
6c6a686c
6b6c6968
6c6a696c
6c6c686a
6a686c68
6b686c6b
6c6b6c68
6c6b6a6c
6c6a6c68
69696c6b
696a6c6c
6b6a6c6a
6a6a6a6c
6a6c6c68
6a686968
6b6a6969
6b696b69
6b686a6c
6a6a6a6a
6c6b6a6c
69686c6a
686c6a6c
686c6b6a
6c6c6a6c
696c6b68
6b6b6869
696c6969
696c696b
6868696b
6a6b686a
6c696b69
696a6c69
686c6c6c
686c6c6a
65676569
67666867
65666668
67666667
67656868
67656668
68696866
67656869
68696969
69666566
68666767
65696966
68656967
66676867
67696865
68696568
67696767
66656766
65686565
68676769
69686569
66666565
65666765
67696566
69686666
66656866
67696866
69686866
68666966
66666967
69696665
69696866
65666567
68656969
66656665
67666766
68696665
65666768
65666969
65696967
6b69696c
6a6b6c6a
6b686a6a
6b6c6a6b
6c6b696b
68686c68
6c6b6b69
6c6a6869
6b6b696a
6b6b6c69
6b6b696b
686b6a68
6c6a686b
69686969
6b686b6c
686b6b6c
6b6a6c68
6b6b696b
6a6c6b69
686a6c6a
686a6b6c
6a6a6a6a
6a696c69
6a6b6c69
6c6c6a69
6a6c6a6a
6a6c6968
686a696a
6a686b69
6a6b686c
686a6968
6b6a6a68
6b6a6868
6c6c6b6a
68696868
6a6c696c
6c6b6b6c
6c6a6969
696a696b
6a6b6b69
6f6e6c6c
6d6f6d6c
6b6d6c6e
6f6f6d6b
6f6c6b6c
6d6f6e6b
6f6f6d6d
6f6f6e6b
6f6b6c6f
6f6c6e6f
6c6b6e6b
6b6b6d6d
6f6e6b6c
6b6b6b6e
6b6e6c6f
6c6c6b6f
6d6c6f6e
6d6f6f6b
6c6e6d6c
6d6b6d6b
6c6e6f6e
6d6b6b6d
6b6c6c6c
6c6c6b6c
6d6f6e6f
6b6e6e6c
6c6f6e6b
6b6b6f6d
6b6f6d6b
6f6f6d6e
6b6e6f6b
6d6e6b6b
6d6b6e6d
6e6e6e6d
6d6e6c6e
6b6f6c6c
6f6b6f6c
6e6f6c6d
6e6c6b6c
6c6f6f6d
64636165
62626163
64616564
64616464
65616162
64656164
62646564
63636565
61636161
62616565
63646464
64656165
64636463
61626562
62616265
63616162
65656361
64646164
64616463
63646164
65656364
65626264
61646465
62646362
62656463
64636163
63616564
62656363
62646265
64656561
62656365
62646564
64656564
65646364
64646361
63626565
64646362
62616262
63616265
62626165
54535655
55535553
54575655
56555654
53555757
54555755
55575555
54565757
55545457
54535553
57545355
53545457
57535657
55535657
57575554
56575453
53555654
56555456
55565357
54535353
56575356
57565456
53575453
56535454
55535656
57535657
54565556
55575555
53565354
57565653
56555754
56575657
56555757
57565753
53535554
54555555
56575655
54555355
54565555
55535755
61626361
60626160
61636163
625f5f62
605f6061
60606161
60606063
5f616263
6260625f
5f616061
60636060
62636160
605f6063
61636063
61625f60
63616162
615f5f63
61615f61
63636062
615f6360
6363605f
5f606362
63626060
62616062
61606163
5f605f5f
605f6362
62616163
63616062
61616263
6362605f
60605f63
63615f63
63606263
61616261
635f6363
6361615f
6263615f
61626360
61636062
85878383
83838384
86858585
83848585
84838487
83838385
83868384
84878787
86838783
86868587
84838586
83858585
83868483
83858684
87858384
87878387
83868583
84848485
87848386
87868385
86878385
83858686
87868583
87858587
87868686
86848383
85838786
86848583
87878786
83848385
86878485
86858685
87838783
83878685
85868783
87868587
87838586
87878487
83858783
84848786
9f9f9da0
9e9d9da1
9d9fa19e
9d9f9d9e
9f9d9fa1
9e9f9fa0
a09f9e9e
a0a0a09f
a1a09f9f
a1a09f9e
9da1a0a1
9d9da0a0
9f9d9ea1
9d9d9f9f
9e9fa1a0
9da1a09e
9ea0a09d
a19ea0a1
9e9f9da1
9d9d9e9d
a09f9ea1
9e9d9da0
a19d9d9e
a19f9d9e
9f9d9d9f
a19da19f
a19e9f9f
9fa0a09e
a1a09e9f
a09f9f9d
a09da19d
9e9e9fa1
9fa09e9e
9f9f9fa1
9ea09ea1
9e9ea19d
9fa1a0a0
9d9ea19e
9fa19e9f
a19e9da1
a5c30114
000a18e1
00000000
40000000
87000000
ee04c000
00000000
30494000
80000000
10001000
f480cc80
e8804c80
56803680
34804880
6680b080
f4801e80
aa80bc80
bc806480
846cb140
00000100
00000000
65646563
61656362
61636263
61656362
61636265
63616265
61626362
64656465
61646163
65636162
65616265
64646565
62656461
64656261
65616464
65626364
61626361
64646263
65636161
65636165
63626564
61646365
63646461
63656261
65656261
61626565
64626362
63616365
62646361
64616365
63626465
65626562
61616463
64626262
64656465
63616564
64636164
64646464
64626463
63656261
54545453
57545457
57555553
53535353
57565353
54535653
55565454
56535555
53565754
56575355
56575656
54555754
57535654
54555755
57555457
53545455
56575755
57555656
56545756
53535655
55545656
57535453
56555655
53545354
55565655
54565456
57545654
57565554
55555455
54575357
55565457
56535554
54565357
55545653
57535554
56565655
56565555
57555454
56565753
53545354
61635f63
635f6263
60636162
61616363
62626260
63606262
6163635f
61616163
62606160
5f5f6361
61636360
605f6062
635f6160
62626261
6360615f
6063615f
61636062
63606161
5f625f62
5f615f61
63636260
605f635f
62616263
60636163
61636260
5f606261
62606362
635f5f60
61626061
60606363
615f6363
635f6361
5f626361
62616363
5f605f62
62626360
5f62605f
5f625f62
605f6162
63636060
85848583
87838783
86878483
83838385
83848384
83858483
85838685
83868683
87868386
85878787
83868485
86848585
85838783
87858786
86858486
83838786
84858384
83858486
83858687
87838787
84878784
87838387
84838486
86878586
84868783
83878483
86878483
86838784
84848486
85878386
83848484
85858483
84858584
87848687
83848683
87838586
85868486
86838687
83838485
85878787
9da09d9f
9fa0a1a0
a0a19d9e
9d9d9e9d
a19d9f9e
a1a1a1a1
a19e9d9f
a09fa09e
9ea19e9e
a1a19e9d
a19d9d9d
9e9fa1a1
9f9da0a0
a09d9da0
a09e9ea1
a09e9e9d
9da19ea1
9d9ea1a0
9e9fa0a1
9ea09d9f
9f9da09d
9da1a1a1
9fa19f9d
a09da19e
9e9e9ea0
9f9da19f
9d9ea09d
a19f9ea1
a19d9d9d
9ea1a19d
9ea19fa0
9ea19da1
a19ea1a0
a0a1a19f
9da1a09e
9e9ea09e
9da0a09f
9da19e9e
9d9f9e9f
9d9d9e9d
98979b98
97999897
9a979a97
9b999a98
999a979a
979a9998
98999997
99979b9b
98999a9a
98989b98
9799979a
9b979b98
9b9a9a99
9b979b99
9a979a99
9998979b
989b9a99
9b9b9799
9b9b9897
9a999b99
9a9b9898
9b989b9a
9a9a979b
9b97979a
98989b99
97989997
999b999b
97989a99
98999a97
98999898
98989a9a
979a979b
9b979799
9b99989a
9b9a9a9a
999b989a
98979a99
9a97979b
979a9a9a
98979a98
7f7f7e7e
7f7d7f7e
7e807f81
7e7f817e
7d7d807f
7d817e81
7f818081
7f7d7f81
7e807f7d
7d7d8080
81808081
7d7d7d7e
7d7e7e81
7d807d7e
7d81807d
7d7e807e
7e7f7e7d
81808080
7e807f7d
80807d7f
817e817d
807e817d
7d817f7f
81807d7e
7f81807d
7e807e81
817e817e
817d7f7d
7e7f817f
7e817f81
8181817e
7e7d8181
817e817f
7e7f8080
807f8180
7d7f817f
7d7f8180
7d7e8180
807e8080
817e817d
6f6f6d6e
6d6f6d6f
70706c6c
6f6f6e6e
6d6f6f6f
6f6f6c70
6c6d6e6c
6d6f6d6f
6d6f6e70
6f6c6e6e
6f6e706d
6c706f6c
6e6e6d6e
6f6c706c
706c7070
6c6c6d6d
6f706e6d
6f6c6c6c
706e6f6e
706f6e6e
6f6c6f70
6f6d6f6f
6f6e6c6d
6c6c6e6e
6e6f6e6d
6d6e706c
6f6e6c6f
6c6e7070
6c6d6d6d
706f706f
6c6c706d
6c6d706c
6c6e6d6c
706d6f6e
6c6f6d6d
6c6c6f6e
6d6d6d6d
706f6c70
6d6e7070
6f6f706e
6e6e7170
6d6f6d6e
6d706e71
6e6d716f
6f6f6e70
706d6f70
6e6e6f71
6d6f6f71
6f716d6f
6e706e71
6e6e706e
70716d6e
6e6f7070
716f6d6d
6e6e6d70
71716f6f
6f6f7171
716e6f6e
6f6e6e70
71706d6d
6f6e7071
6f6d6d70
6e716f71
6e6d7171
6f706f6e
7170706d
70707170
706f716d
6f71706d
706d6d71
6d6d7171
6e6e6d6d
6f6f6f6f
716e706f
6f6e6e71
6e6f6f6f
6f6d6e6e
6d70706d
6e716f6d
6f6f716f
6c6c6f6e
6e6f6c6c
6e6f6c70
706e6f6f
6e706e6d
6c706f6d
6d706f6c
6e6e706d
6c6f6e70
706d6f70
6e6f706d
70706c6f
6f707070
6d6f6d6e
706c6d6c
706e6d6c
6c706e6d
6c6d6f6e
6e6e6f70
6f6e6e70
706f6d6d
6c6e6f6c
6c706f6c
6d706f70
6c706f70
706d6c6d
6f6f6e6e
6c6f6e6c
6d6e6f70
6d6f7070
6c6d6c6d
706d706d
6c6d6c70
706c6e6e
706c6d6f
706d6d6e
6e6c6c6c
6f6e6d70
6f6f6d6c
6d6f6c6f
73747072
70717473
71727474
73747071
73737271
72727070
70727472
74747473
74737374
73727070
71717074
73747174
72707072
73727270
74737174
74727171
74747372
74707171
74717170
71707472
70717070
71707272
72737472
70737472
71727473
74727270
70717373
71727171
72707070
70747271
72707070
74727174
70727274
70707271
70727074
74717371
74727370
72737270
72727174
71717173
6c6e7070
70706c6e
6f6d6c6e
6d70706d
706e6f6c
6e6c706f
6e6c706d
6d706c6c
6d6d6c6e
6e6e706d
6d6e706d
706d6e70
6d70706c
70706c6e
70706e6d
6f6c6f6f
6d6d6e6c
6c6d7070
70706e6c
6f6c6c6f
6c6f6d70
6f706d6d
6c6e6e6d
6f70706f
6f6f6c6d
706e6d70
6d706d6c
6e6c706d
6e6e6e6e
6e6e6c70
6f70706e
6d6e6e70
6d6f6e6c
6f6c6d6e
706d6c6f
6d6d706c
706d6c6c
6e6f7070
6e70706d
6d6e6f70
7d7d7d7b
7c7d7b7a
7d7d797d
7b7d7d7b
7a7b7d7b
797b797d
7979797d
7b7b7b79
7a7a7b7d
7c7a7a7c
797c7c7c
7a7d7a7b
7a7d797c
7d797b7c
7c7c7d7b
7a7a7d7c
797b7a7c
797c7c79
7a7d797d
7b7b7d7c
797d7d7d
7b7a7b7b
7b7a7a7c
7a7c7c79
7c7d7d7c
7a7d7b7b
7d7b7c79
79797c7a
7a7a797b
797a7b7b
797a7d7c
7b79797b
7c7b797a
7d797a7a
7b7d7a7b
7d7c7c7d
7c797b7a
7b7c7d79
7b7d7c7d
7c7a7c7a
83818380
82828182
83838481
82828284
83838282
82808084
84808484
82808281
81818082
81808482
84848483
82848283
82848182
82808183
82818482
83818181
81818082
81808380
80818482
83808180
83848480
80828282
82818484
83848084
81838081
80848280
84828183
82808180
84838283
82848282
80828283
84848383
83838480
80808183
82848283
83838080
82848184
82848181
84818180
82818280
98949698
94969496
94959596
95959494
94979897
98959796
97949598
97969794
94989695
97949595
96989696
94949796
94949698
94979596
97959696
98959698
96989797
95979594
95959598
97969794
98949795
97969494
98959495
98959495
94959495
96949798
94969797
96989497
95949896
94979597
94979694
94959894
95989897
94969797
98989497
94949798
96949894
95949796
94979894
94959795
a7a7a8a7
aaaaaaa8
a8a8aba9
a9a9a8a8
a9a7a9a7
a7a7a9a9
a7a8a8a8
a9a7aba7
a9a9a8aa
aaa8abab
a8a7a9ab
a9aaaaa8
a7a8a9a8
a7a9aaa8
abaaa7aa
aaaaa8ab
ababaaaa
a9aba7a7
a9a7a8a7
a8a8a9a7
abaaaaa9
aaa8a9a8
aaaaa8a8
a7a7aba9
a7a8a8aa
a9aaa9a9
aba9aaaa
aaabaaab
a7a9aaaa
a7a7a7aa
a7aaa9a8
a7aba7ab
aba8a9a8
aba8a8a9
a7a7a8ab
aba9a8a9
a7a9aaa9
aba9aaa9
a7aba9a9
abaaabab
b3b1b2af
b1b2b2af
b2b3b3b3
b3b0b0b0
b1afb2af
afb3b0af
b3b2b0af
b3b0b1b0
b0b1b1b3
afb1afb0
b0afb0b1
b0b0b1b2
b0afb2b2
b3b3afaf
b1afafb2
b2b0b0af
b3afafb1
afb1afb3
b1b1b0b2
b3b2b0af
b2b2b0b0
b1b3b1af
afb2b2b1
b1b0b3b3
b3b2b0b0
b1b3afb1
b1b1afb1
b2b0b3b1
afb2afb1
b2b1afb1
b2b2b1b2
b1afb0af
b1b3b1b0
b2b3b3b0
b2b2afb1
b2b2afb0
afb1afb2
b0b2b2af
b2afb3b2
b1b3b1af
a3a4a3a4
a5a3a6a5
a2a2a2a4
a6a4a6a2
a3a6a3a2
a3a5a6a2
a2a2a6a3
a2a4a2a6
a6a3a4a4
a6a4a3a4
a6a4a5a5
a3a2a5a5
a2a2a2a6
a6a2a6a3
a4a6a6a2
a2a4a2a6
a4a3a6a6
a4a6a5a4
a6a3a2a4
a2a3a5a3
a5a4a6a3
a4a2a6a2
a4a6a6a3
a4a3a3a3
a2a4a6a5
a2a5a2a2
a6a2a5a4
a4a3a6a4
a2a2a5a6
a6a6a5a3
a3a6a3a3
a4a2a3a6
a4a2a4a5
a2a2a5a5
a6a2a4a2
a5a3a5a6
a5a4a4a5
a6a5a3a6
a6a5a4a4
a5a4a4a5
95959794
98969494
98989496
97959598
94969597
98979597
96989697
94959895
98949798
97969696
97969895
95979797
95959597
97979498
94989596
96949595
95979594
98969698
98989798
96959798
98989898
96949597
98959494
96949796
96969796
94969798
94989797
96979598
94969494
96989598
95959894
97989595
95949697
98959495
94989697
97989896
96959897
94959795
95949798
98949694
9a9b9898
99989b99
98999898
979a9a9a
9a9a9a99
99999a9b
9a9a9997
979b9997
99979997
98989b97
97979897
989a9798
9a999997
979a9898
9a9a9999
989a999a
9b989b97
9b9b9997
999b9898
98999b9a
979a999b
99999a9a
9b97999b
979a989b
9b9b9b98
9b9b9898
97989899
9b979b9b
9a98989a
9b9b9a98
979a989b
9b999a97
9799989b
98979899
999a9b9b
999b979b
9798979a
9a989a9a
9898999a
99989798
aeacacac
adaeaaaa
abaeacad
abaaaaac
adacaeab
aaabaeae
abaeaaab
adaeabaa
acaeacad
aeadadab
adacaaae
abadaeae
aeaeabaa
aeadaaae
acadabad
acacaead
aeaaaeae
abadacad
aaadadae
aaadabac
abadabae
aeadabac
adadadac
adababab
aeababab
aeaaadae
aaacaaac
adacacad
abaaaaad
adacaaac
acacabae
adaaaeac
aaacacaa
aeacabac
acacacae
abaeabaa
aaababac
aaababab
aaacadac
adaaaeaa
aeb2b0ae
b1b0b2b0
aeb0b2af
b2aeb1af
b0b1b1ae
aeb0aeb1
b2b1b2af
b2afafb0
afaeb1af
afb0b0b0
b0b2b0b1
b0b1aeb1
afb1b0b0
b2b1b1b2
b0aeafaf
b2afb1b0
b0b1b0af
b0b0afb2
b1b0aeae
b1b2afb0
b2b1b1b1
aeb1b2b0
afafb0b0
b0aeb0b2
b1b2aeb0
b0aeb0b1
b1b0b1b0
afb0b0ae
b0b1b1b2
aeaeafaf
b1aeb1b0
afb1b0b0
aeb2afaf
b1b2b0b2
afafaeb2
aeb1b0b2
aeb1afb1
b1afaeae
b2aeb1ae
b1aeb2b1
a9acaba9
a9a9aaad
a9acadaa
aaacacab
a9a9abac
adada9ab
a9acacaa
acada9ad
aba9aaa9
adaaaaa9
aaaaa9aa
aaabadaa
acaaabad
acaaa9a9
ababa9aa
a9aaacab
adadaaac
adacadac
a9adacab
a9a9a9ad
a9a9adad
abadabad
acaca9ab
aaadabab
acacadaa
acaba9ad
abadabac
adaaacab
acaca9a9
a9aaabac
adadaaac
aba9acad
aaa9aaaa
a9acacac
a9a9adac
abaaada9
adaaabaa
abadaca9
acadacab
adabadac
96949695
93959797
94969393
93969396
93939695
96949797
95959397
94959596
94959693
97939496
93979697
97979393
96949596
97959795
95959497
94939495
96959494
94949493
94959393
94949594
97959493
97969794
93939494
94969793
96979493
95949497
95979796
93969597
97979697
93969396
95959796
97949793
94939794
96939696
95979796
96949595
96959593
95939496
93959793
96939795
