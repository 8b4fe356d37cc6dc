a5c30114
40800803
00003eb8
3eb80000
2c004ccd
95ffc666
00000000
aadc4000
fec003c0
10001b58
e4805680
de802a80
1c801a80
c8804680
de800680
d280a880
f0800e80
3e805c80
0299d340
00000000
00000000
61626665
4e4c605d
433f4342
5a5b4a4a
6a6c6063
85867978
77788888
6c6b6e6e
85847173
92909694
5d5f797b
65695b5c
8a867f7e
797b8385
64616c6b
63635e5e
8a867876
89898c8f
8c8c888b
80808788
63656467
4b4b5f5d
403f4544
5c5b4d4c
6d6d6460
87837976
7a788487
6a696f6d
83867474
918f9794
5f5e7977
69675b59
8a897d80
797b8485
63636e6b
63655e5e
878a7576
8c8c8c8d
8a8a8989
807c8885
64636666
5b5a6364
6161585b
7a766e6d
6f6c7271
7e807376
7d7e8387
72707a7a
7b7b7071
8e908687
66647b7c
72706261
7b7d7f7e
67667472
40445553
3f3d3637
77765959
80808784
86858080
8a898a8c
62636767
5c5b6461
6265585a
78776e71
6f6e7372
817d7576
7b7c8586
70707977
7a786f70
8c8e8a86
66657c7e
716f6261
7b7e807c
69687173
44435655
3c3c3335
7877595d
81808687
84847f80
88898a8c
66676362
75767472
8c887f7b
90909091
79798486
81827d7e
8e908b8c
72728586
6867615e
8f917f7c
71728184
77766a6d
7374797a
6366676a
2b2d4d4c
24261718
75755050
88858c8a
7c7d7d7d
84837f80
64666462
76757470
888a7b7c
93919490
79798583
83817c7a
8e8e8f8e
706f8585
6b695e5e
918f7f7e
72718384
78776c6a
73737c78
6464696b
2f2c4c4e
2728171a
74744c4d
89868a8c
7a797d7d
81807d81
6769605f
8c8c8482
a19e999b
a09fa5a6
8c8e9997
79788384
7d7c767a
60617273
5c5a4c4b
91957779
7f7d908e
7d7e7878
75737a79
706f6d6f
34335758
3232201f
86875c5d
9d999d9e
79778a8c
76757170
696a6063
8d8f8285
9d9e989b
9e9ea3a4
8d8e9696
7b7b8582
7d7a7977
5e5d7471
5c594f4e
91957777
7e7e8e8d
7f7b7878
71717879
6f6d7170
32355955
3330211f
85865c5b
9d999e9b
78778a8a
76746e71
6f6c5f60
92908c8c
9b9a9d9e
93919e9a
96959899
76748989
6c706869
4f4c6162
52503f40
9a9b7879
89899c99
7e7c7a79
84837d7e
92918e8c
4b4c7575
5f628686
72715052
b4b19593
c5c4bfc0
a2a3bcb8
6c6d6260
91938d8d
99999f9f
92939b9b
94939798
76758988
706c6869
4f4c6362
514f3f3c
9a9a7777
89889b9c
7c7f7977
85847d7f
92908d8f
484a7676
5e5f8584
6f735350
b4b39695
c1c1bfbf
a2a3bbb8
79767171
7f828786
81808588
7a7a7f81
93968a8d
787c8e8f
63616768
48495255
60604848
9e9f8687
86849c99
74737474
92928183
a4a8a4a1
6262898b
605e7575
71715759
a2a28c8e
bebeb3b2
b9b5c1c1
7975716e
827e8687
80828788
7a7c7f82
92958b8a
7b7a908f
65636765
4a495453
62634949
9ea18687
82839b9c
73757172
93948280
a4a7a2a3
61648b89
5c5e7477
72715a5b
a5a38c8c
bfbcb2af
b7b8c2bf
84828381
73737b7f
73747375
75747b77
8b8c8783
84859091
70747b7d
4e506261
64644f50
8d8a8082
68677e7f
6f6d5d61
9d9f8a86
a1a1a9a6
66648386
5a5a6165
65655a58
817e7271
9fa08f92
b4b2afb0
84828284
716f7b7d
75737473
7473777a
8a8b8583
86849290
73727b7d
51515e60
6665504e
898b8082
65647e81
6e6e5f5f
9f9d8889
a2a1a8a7
62668383
5a5d6461
64635a57
7f817274
9fa19191
b4b2aeae
7373807e
57576765
605d5757
7c7b6e71
93929091
7d7b908d
6265736f
585b5f5e
77786864
7a7a8386
524f6563
79765a5a
9c9c9392
86839090
5c5d6e6e
5f606160
5d595c5c
65616464
7d7d6f6d
a29f9394
7676827f
57586565
5d5f5759
7e7d6f6f
94959093
797b8d8c
66657270
5a595f5e
74756467
7a7a8383
4e526465
7976595c
9d9b9090
87849492
5c606e6e
5e5d6163
5d5d5d5e
65646062
7f7e706d
9fa09493
75727574
7d807475
84848282
71738080
45475f5f
4f4f3e3e
a09f7b77
8584a1a2
54545f61
6868605e
71717174
6e70777a
57575c60
8a8b6466
a7a3a7ab
5f5e8485
5c595653
63656465
6e6f6266
99988383
73737473
7d807575
88858380
74718182
46455f5c
51513d3d
9d9c7977
82839fa1
5555615f
6b676061
72747471
6f6e7776
54535d5d
8b8e6666
a5a5a7ab
60618686
5b5c5352
63656465
6b6f6666
9b988283
73738382
60636a67
68686361
66676c6c
484a5855
5e5f474b
aead8c8c
9595b0b1
63627a7b
64646266
73757472
5b5b7072
5354504f
989b7171
a9a8aeaf
64678483
58585754
53555755
4e4c4d4c
70725a5d
77778382
60626769
6c686365
64676b6b
48495655
5f5e4a4b
acb08a8b
9898b1b4
62627877
62616665
75757073
5d5c7471
54544e4e
9b987371
a9a9aeae
64678387
57555754
54535758
4a4d4c4d
70725e5e
7a77827f
57596967
68675857
726f7a76
4f4e5f5d
67675052
a19f8687
9a9aabaa
6f728a8a
5e5d6a69
69696c69
53546464
605f5353
a3a17f81
afafb2b5
75758a8b
67676365
51515e5f
41424545
4e4e4747
7a798281
59596968
65655659
6f6f7877
4b4f5c5e
67695454
9e9f8785
9b9caaa8
716e8a8b
5c5d6c6a
68666969
52506562
5e625351
a2a27f7f
aeafb3b1
74748c88
66696666
524f5e5c
423f4541
4e4f4749
75757c7d
595a6768
77796460
83858c8f
5f607374
71746865
95958283
a7a8a7a7
7c7b9d9d
4d506264
55545252
54555453
82856a6a
b7b5a4a1
b5b3babc
81819696
74747171
62626c6c
58565757
5351585c
75777b79
595b6866
76786362
84868e8c
5f637071
73746767
96948082
a8a8a7a4
7c7b9d9c
4f506665
53575454
56545556
85866b67
b4b5a2a4
b4b3bdbb
82849899
71727371
6362696c
59555a59
50505b5b
77748e8e
4c4a6060
5a5b4b4e
76736868
908f8485
7b7b9698
88887e7e
9b989895
6e6e8c8e
4a495a59
5353494d
73705d5e
a7a88c8f
cecbc0be
c9c7d2d4
9898adb0
8a868484
8a8a8988
89868b8d
6d6d7d7e
7673908c
4e4d5d5f
57594e4e
76776b69
91928282
7a799495
89887e7d
999a9796
70718d8e
4b4a5757
52504b4c
70745b5e
a7aa8f8f
cccbc2c1
cacad3d1
9b9baeb0
88878783
8a8a8988
86878c8a
6d6f7e7e
8887a9a7
514f6d69
4948494a
63655051
a4a38382
8a8aa9a6
92908988
8c8b9091
716f7f80
5a5b6460
64605857
91927071
c9c9aeae
dadad8d7
c4c3d4d1
a3a1b1b1
8c8b908f
9d9f9291
a09fa6a6
83809193
8a88a8a5
504e696a
484b4847
63655350
a4a48383
8b88a9a5
8e908989
8d8c9190
72717e80
57586261
63625455
92907170
c7c8acae
d6d6d8d7
c5c5d0d3
9f9fb0b1
8a8d8d90
9e9e9193
a2a0a5a3
80829194
9796b1b0
5a5a797a
43454c4d
5f60494a
a0a08684
96929d9e
8a878889
75767b7e
75727170
6d6d7375
71716868
9c9f8080
c3c6b7b3
c4c4c9ca
adabb8b7
a1a3a2a1
86869393
87857a78
a0a09494
898a9798
9799adaf
59597879
42454b4d
61614848
a3a08383
94949fa0
8986898a
73777f7b
72727271
6d707474
706e6a68
9c9e7e82
c3c3b6b6
c6c7cccc
abafbaba
a09fa2a4
85859293
8385787b
a09e9494
898b9696
9391a4a1
5c5f7e7e
45444b4e
5f604d4e
88867a7d
888a7f82
79797e7c
6d6a7471
777a6e6d
7d7a8381
6f727375
8c8c7d7c
a6a79e9c
9998a3a2
85828484
a6a58c8b
8c89a2a2
68656c6c
8a8c7877
87868e8c
9490a2a1
5e5e7b7a
45454c4e
605e4d4b
8a887d7c
888b7e7e
7b7b7a7b
6a6a7170
78786e6d
7a7a8083
6f737272
8f8d7f7e
a6a49f9e
999ba5a2
84818684
a7a4898d
898ca0a4
6768686a
8b8c7576
89889090
a2a5a6aa
86879797
8b8c8183
96948e8d
9b9b9c9e
92929a99
7d7f8884
595a6b6a
5e5d5553
7d7e6d6d
686b7a7c
56585556
9a977472
b6b6b1b1
7e7a9b9b
5f605f60
77788280
4e4e6b68
5e5e5152
99997b7b
a5a5a9aa
87879899
8c8c8184
97958f8c
9c9f9c9c
928f989a
7c7f8788
5a58686a
5b5d5451
7f7d6f6e
676b7c7a
58585958
999a7572
b8b9b5b1
7b7a9c9c
635f615e
77777f82
4f4e6a67
5c5d5552
97977e7f
7f838281
6e72797c
9f9e706c
97979394
a4a5a09c
a6a5a9a8
81859899
56576565
62635352
827f7775
6b6b7778
74735f5f
b2b0999d
9a9db5b2
5e5d7a79
40424e4c
5f5e5b5a
71716f71
827e7d7d
a1a19192
83807e81
6f6f7b7a
9d9f6e70
9b9b9796
a7a69d9f
a3a6aaa8
85859998
54576468
5f625053
817e7478
68687878
74776161
b1b29b99
9c9ab5b5
615d777b
43404e4b
5d5d5a5d
6d6e716e
7e827b7e
a2a08e8e
52545354
56555556
90915d5e
89888380
a4a68e8d
b3b5b2b2
8f8fa9ab
5e5e7374
6a6b5a57
82827c7d
77777c7d
a0a07f80
bdbfbcbd
7b789f9f
504f625f
24254546
4b4a3636
827f6e6b
88899092
8f8f8787
53515453
54555757
8d8d5c5d
85857f82
a5a29190
b2b2b2af
9090acaa
5b5a7072
6a6c5957
83817b7c
75787d79
a4a28380
bbbfbfbd
7878a19f
4e4e5f61
27274543
4c4c3538
81836d6f
8b89918f
918e898b
4e4b4f4c
52515151
76785256
74736869
a3a38280
bcbeb6b7
a2a2b8b4
6b6c8381
6e726162
7e7d7978
86857f7d
babca09f
afb0c0c4
63638381
514f5657
2c2e4549
55543a39
99987c79
9292a09e
84828280
4c4e4c4b
53505153
76755652
75736868
a2a28282
bebfb5b4
a2a0b8b5
6c6c8383
7072625e
7d7c787b
86847e7d
bcbb9f9d
b1b0c3c3
61628281
4e4e5554
2b2a4545
52553638
9698797a
928f9f9f
81838280
6a666667
63636c6b
67686061
a19d7f7e
c1c4b7b4
c5c2c4c3
b1b4c0bf
96959fa2
85868b8a
61647374
706d5d5b
9c9a8787
b2aeaaa9
8d90a6a6
62607475
494b494b
72715353
a1a08c8d
83819a9b
77786e72
66676768
64646869
68665e61
9f9e7f81
c4c2b7b8
c2c2c2c4
b2b3c0bd
9594a0a2
8687898d
62637472
6e715a5b
9b9d8583
b0afaaac
8e8ea6a5
64607675
494a4d49
716f5654
a0a38c8d
81829a99
7a7b7272
7d797c7b
71727a7d
5b5c6163
82826967
a5a69497
b5b3aaaa
a9abb1b3
9c9b989c
90929d9b
4e4e716e
5f604144
a6a5888c
9c9ca3a5
83848c8b
73747878
64606668
7e7d6a68
a5a89697
8b8ba19e
8787807f
7a7c787a
7072797b
5c5d6463
827f6b6a
a3a29895
b1b5aba8
a8abb0b4
9a9c9898
92919a9c
4b4a6f71
5f634444
a4a58c8c
9f9ea6a7
84848b8c
75737777
60626667
7d7a6a68
a5a99897
8b8aa1a0
898a7f80
7e7d8183
75757b7c
6f737374
898b7b79
9d9e9695
a1a09e9d
90909d9c
93928588
9b9e9ea1
54557a79
6e6f524f
9c999191
86858c8b
73757975
6d6e6b6d
615f6d6e
68685f63
8f8e7e82
7f7f8e8f
8c8e7e7f
7f7c8281
78787a7c
73707372
8a8a7b79
9a9a9697
a3a19b9c
8f90999c
91918788
9e9ea0a2
54587a77
6e6f4f4e
9b998d8d
86868b8d
74757878
71716c6e
61616d6d
6a686260
8f907e7f
817f8b8c
8b8b807d
6e6f7979
6a6a6b6c
70716c6e
8f8d7d7c
9e9c9799
95949896
77778684
8e8d7c7c
b1b1abac
78789896
8b8a7571
8d8b9091
65676e71
5f5d5d5b
73726365
5f5c6f6f
4d504f4c
7c7a6462
83838686
86868182
6e707c7b
6d6a6e6d
71716f6f
8d8c7a7a
9c9d9b9b
92929797
777a8687
908d7979
b0aeadac
7c799596
8b8a7371
8c899490
67696e70
5f5e5d5e
71716767
5e5d6f70
4d504e4d
787a6463
82838685
82858181
a5c30114
20980803
00003eb8
3eb80000
0800599a
8fffc666
00000000
84134000
fec003c0
10001b58
6480f080
64809480
4880fa80
1c804480
3e802680
ac801c80
e680f280
ee800e80
91306640
00000000
00000000
68647170
4a4c5959
40413f41
60614a4d
8c8b7577
878a9194
6160706f
73756260
98988889
71718b8c
56555559
7875605d
90918b89
7f7e8889
83837c7f
92948a8c
a09c9d9d
999ca19e
87869697
75758082
67667072
4a4b5957
41413e40
60604a4d
8b897476
88899592
5f606d6f
74766064
9a998a89
71758b8a
54535956
77775c5f
918f8c8a
7e7d8a86
84847d7f
94948d8d
9c9c9d9b
999c9ea1
89869697
79777f80
59576463
46454b4c
52554746
66645f5c
7c7d6e6d
83848383
6f707578
75726b69
97958787
78789090
5c5d5d5d
7e7c6565
83828686
6b6f7a7c
5b5a6161
6e6e5e5e
8c8f8181
89898b8c
85888c8a
76758784
57566362
4445484c
54554849
65635e5d
7d7c706d
83868684
716d7876
72756a6c
94938486
79789291
5a5b5e5c
7c7c6568
83868887
6f6f797c
58595f63
6e6d5c5b
8f8c8382
88878f8c
85878e8a
74748387
5f606461
615e5d5e
74726767
6f737777
76796e72
82848280
79797b7d
6d6c706d
88887b7a
7a7c8e91
64656664
7b7e7171
71757a7d
59576869
35354646
5151383a
86827273
7d818386
87888584
84838e8c
5f636161
605d5e5a
7276676a
73727575
78777070
84828083
79797d7b
6f706d6e
8a8a7a7a
7d7c8e8e
64636866
7f7c6e71
71727c7a
57566868
34334444
55553939
85857271
7d7e8786
89898182
82818f8f
73756d6d
8385797b
95928c8b
83828f8f
7e7e7a7b
8c8b8583
85818f8d
5b5b6e6f
7e806b6b
83819191
6c6a7071
7c7c7878
6b6b7576
50506365
19193030
45461d1e
88876d70
8180898c
7c7e797b
7f828282
76736c6d
84837979
92918b8b
84828d90
7c7e7a7a
8d8f8786
85818d8b
5c5a6d70
7e7f696b
82829090
696c7371
7c797576
6b6a7573
52516466
1a1a3031
4446201d
8a89706e
81828888
7d7b7c7b
81838083
88857477
9c9c9092
a3a0a2a2
95959d9e
82828888
76767777
70717d7b
4b4b5f5c
797a5d5b
8f8d9697
7477827f
7a7c7b7a
6f6f7673
5d5e6d6d
21203a3a
7b7a595b
57576160
92947573
b9bcabab
b7b9c2bf
87867575
99999092
a2a29e9f
93979e9c
827f8888
7a7a7b7b
6f6f7c7c
494b5e5e
777a5d59
8d8d9497
74787f81
797a7c7c
6f717574
5b5c6e6d
22203b38
79785b5c
58565e5f
92967274
b8bbaeac
b7b7bec1
8c8d7c7f
9e9c9a97
97979a9a
98969294
83849191
6b697274
62626b6d
3e3b4d4a
7c7c5451
9c9a9e9d
787b8788
7f7d7d7c
8f8d8683
7d7e9191
35314f51
6a6d6666
5d5d5b5a
83816b6e
a5a69493
b5b5b4b0
908f7f7b
9b9d9796
97999b9d
97979291
83869292
6c697170
5e616f6b
3d3d4a4a
7d7d5552
9a999d9d
7978868a
807d7d7e
8f8d8685
7e7b9191
31355250
6a6e6662
5a5a5d5c
82816b6d
a3a39795
b7b9b3b2
86848181
82868285
82808283
918f817f
8a8b9394
65657775
53526160
45494849
8a886165
9b9ba2a1
75748385
80817775
a29e9290
8e92a4a8
4f506969
63646261
5e5d5b5f
6f6b6064
87877678
a7a69894
84847e7f
83868685
7e7e8281
8f8d807f
8a899292
65687678
52536362
48494648
88896164
9b9ba19e
73728382
81827475
a29e9392
9091a8a6
504e6969
62605f60
5b5e5f5f
6c6d6262
85867578
a6a69697
79768280
75757274
79777778
89887a77
908c8d8f
7b7b8184
5b5c716d
4d4d4c4d
85826769
7f818a8e
625f6569
84846c6c
a5a89c9e
8a8ba2a2
5a586869
58585c5d
70726261
92907e82
afafa09f
b5b6b6b6
79798182
76737574
79777577
89887b7a
8e908f8d
787b8484
5b5d6f71
50514c4b
84836667
7e828e8c
5e626766
85876f6e
a5a49e9e
8a88a4a3
57576769
5a5c5c5b
73716562
8e927f7f
afae9d9e
b3b6b4b3
7c787c7c
95948c8a
8c8d9695
6a6e787c
44485757
504f4041
87876e6e
71728684
5c5c5d5c
6e6c6466
68686b6a
7d7e7676
6c6c7978
8383686a
98999c99
63618483
59585556
65656161
7a7a686a
aaa99696
7c797c7b
91918a8d
8b8d9598
6a6e7a78
45465654
4e50413f
87876e6c
72718685
5a5c5d5e
6b6e6666
6c686968
7e807774
6a6b7777
84836b68
9a9a989c
60638283
5a5a5353
64666363
7a7c6c69
aca89596
6f717779
7f7f7b79
81828182
6a697976
41405251
63634245
a1a38c88
7b7d9a97
565a5d5f
6d6a6363
71757470
6b6c7575
57555c59
8d8e6568
a7a4adad
63608485
58595456
63636063
696a6061
95957e7c
6f737876
7d7d7b79
82828581
6a697977
40425051
5f634644
a4a48b88
7b7c9a99
57566061
6a6a6064
73757470
6a6a7574
55555d5a
8d8f6765
a6a4a9aa
63618685
5a595452
63616160
6a686160
92927d7d
6d6c7d7a
5e5e6564
706d6568
605f6a6c
49454f51
73714f51
b1ae9a99
8d90a7ab
63657374
66666266
73757470
58586f6e
58554e4d
9a9b7472
a9a7aeaf
67658583
57585858
55555a57
49494a4b
69695759
6c6a7e7e
5f616461
70706764
60626c69
4745504d
70715250
b2b19797
8d8fa8a9
66667475
68666565
71717172
5c586f6c
56584d51
999a7672
aaa6adaf
65658383
58555458
53535a56
4d4a4c4b
68695956
6e717e7c
55545d5d
73755f61
68697577
4c4c5454
74715c59
a5a39090
9696a3a4
6f6e8482
60606467
65666969
514f6262
65655053
a4a48383
afacb2b3
74738c8b
67676666
51515d5f
413f4544
4e4f4647
6f727f80
54585c5c
76766060
686a7576
504d5556
7171595a
a3a38d91
9997a3a3
6d6d8383
5f5f6864
67666968
4f506160
64645250
a2a28486
adacb2b6
76768c8c
67696767
50545f5f
42434647
4e4e4748
8e8ea7a5
585b7276
4f4c4e4b
6767565a
96947d7c
79769c9c
9c9a8889
a2a4a6a8
73779090
50515f60
54545455
5a595355
87886d6e
b6b4a4a7
b4b6bfbf
84819898
74727174
61606f6e
585a5b59
5656595b
9091a6a9
585a7474
4e504c4d
66655a58
94957a7e
76799c9f
99998689
a3a6a5a7
73769091
514e5e5e
56545452
5a585454
86886c6e
b5b5a5a7
b3b4bdbd
82839a96
74747071
62626b6b
56595b5b
53555c5b
a0a1afb3
62648382
48494d51
5c59494a
9d9d7879
7b7ba3a5
91918482
96949797
6a698286
4a4b5357
52534e4a
7673625f
ada99393
cfcbc0c4
c9c9d2d0
9b99afae
87888785
898d898b
88888e8b
71737f7e
9da1b1b1
65638383
47464d4f
5a5a4d4a
9c9a7979
7b7aa5a1
8e908482
97959a9a
6a6a8285
4b485657
55554c4c
73746060
acac9092
cecbc1c1
c8c7d3d1
9b9ab0b0
88878687
8d898788
8a888d8e
71728182
9d9fabaa
6b688888
45465555
5a58484b
8e8f7a7a
88869093
8e928b8a
868a8e91
6b6f7979
58585d5f
66625957
95947477
c9cbaeb2
d6d7d9d9
c5c3d0d3
a3a0b3b0
8e8c8e91
9b9f908f
a2a2a5a2
82869494
a0a0aaa7
6b698788
48475552
5b584848
918f7777
89869090
8f928e8c
89878f90
6b6f7d7c
56575e5f
64655a57
96967376
cacbafb2
d8d8d9d8
c5c4d1d0
a0a1afb0
8c8d8d8f
9c9d9093
a1a0a3a6
84839296
86889e9e
514e5f61
47454441
70734d4c
abad9899
908e9b9c
82838b8a
7573797d
75757372
6f6e7174
6f6f686b
a0a18284
c4c5b6b8
c8c8c8cb
afacb7b7
a0a0a4a3
85839293
86857a7b
9d9c9293
8a8c9696
8989a09f
52526061
44484141
6f714d4e
a9ad9a99
8d8d9898
84868c8c
73747d7c
76767074
6c6c7374
71726a67
a0a18386
c4c4b7b5
c4c5caca
acafbbb9
a0a3a2a1
87859294
84867979
9c9c9294
8d8d9996
b3b2b6b2
999aa3a5
86849594
928f8684
9e9f999a
89889495
75747a7b
5e5f706e
4c4b5452
69675958
63636a6a
4342514f
61613e40
a4a38387
9995aaaa
585c7f80
90937876
5f627e7d
3c3e3939
74734f4f
b1b0b6b5
979aa6a2
84849291
908e8884
9e9c999b
87889797
77767d7e
605f6f6f
4c4b5251
66685757
65626b6c
3f415150
61643d3f
a1a08783
9597a8a8
5b597e81
8f917576
61627c7c
3d3b3938
73744f4f
a4a2a4a5
8b8b9897
8f8b8081
97948d90
a19e9d9c
93949c9b
81828d8a
605e7171
56555656
7b7a6769
6f6f7e80
58565f61
8d8f6768
b9b8aaac
8b8ba7a8
4e4b6a6c
7f7c6365
67687373
5657504e
7d7d6463
a5a5a3a3
8b899996
8b8b7d7d
96948e90
a09e9c9d
9797999d
7f7f8c8a
5c5c726e
58555553
7a7c666a
72707e7d
58576061
8b8f6464
b9baaeae
8887a8a6
4d4e6e6c
7d7e6163
68687472
54564e51
7f806460
807e7c7b
71737877
a09d6968
98969393
a3a39d99
aba8a8aa
8e8ea1a2
5c5b716f
5d5c5254
82806f70
72717c7d
6f726567
adab8e8a
adabb5b8
686c8486
3b3a5554
58594141
70725f5e
7c7c7272
8e918280
82807c78
71747a77
9d9c6868
98979496
a3a49d9a
aaa7a9aa
8d8da0a2
5d5b7371
5d5c5554
7f826e70
7172807e
72726865
ada98c8a
acaeb9b7
6c688586
38395456
5c594545
7272615f
7c806f6f
8f8f7f82
51535254
58595255
918d5557
82838683
908d8e8c
9b9e9696
9a9a9d9c
908c9794
797a8684
595c6969
58585655
7777676a
77757c7e
57556665
72725b5b
26298e8f
393c2927
716f4f50
90908384
8b8b8c88
51515353
57585455
8f8e5857
86868584
8e8c8b8e
9d9b9795
9a9a9d9b
8e8e9895
7a7c8383
5b5c6968
5c5b5456
78766868
75787c7f
57576667
72715859
2727918f
383c2826
71704c4e
90908685
8b8a8b8c
4b4d4e4c
53564e4f
5d5e5251
9ea07878
c8c9bcbc
bbbecbca
a3a0b6b4
8a8d999b
85848784
8d8b8787
89878a8b
83838482
98978d8d
87859998
55546f6b
30304043
3c3d3030
7e805957
9c9d989b
817e8f90
4d4f504c
52535050
5f5c5351
a0a17579
c9cabfbe
bfbbccca
a0a1b4b6
8c899b99
83878486
8d8c8687
87868b89
82848385
95988a8e
8686989a
57546c6d
2f304342
3d3c2f30
7f7d5859
9f9d9999
7e808e8f
66676766
67676b69
63635e60
96987572
bfc0b1ae
c5c5c2c6
bbbcc1c1
9a9ba7ab
8a8b9090
6a6c7d7c
65655b5c
8b8b7576
adaba29f
9ea0afac
70718887
4a4d5c5c
57584949
90917376
9797a4a4
72728380
68656967
66676868
62635e5e
98947476
bec1afae
c5c3c5c4
babac2bf
9c98aaa8
8b89908e
6a6d7f7b
62625b5b
8c8c7874
aead9f9f
9f9daeaf
71728786
4b4c5f5f
5a584c4c
938f7575
9798a1a0
71728084
797b7c7b
76767a79
5c5d6467
797c6363
a2a49090
b0b3a7a7
afb0b2b1
9a989da0
9a9a9b9b
5e5e8282
4f4d4847
9392736f
a5a4a6a3
8a889998
75797f81
65687170
6c6c6365
9797807f
9fa1a8a8
7b7f8d89
7c7a7c7c
7273797d
5e5b6467
7c7a6163
a5a49090
b3b4a6a5
b2b0b1b4
9a999f9d
9d9d9a9b
605f8583
4f504445
93926f72
a4a1a2a2
8c889b97
76797f81
65676e6e
6d6d6461
97997f7f
a0a0a7a8
7e7c8a8d
7d7f8084
797b7e7f
71737275
87867372
9fa08f8e
a3a09898
9899a19f
8d8c878a
a2a49b99
69668c8e
595d4e4e
96937d7c
8b8d9696
75798182
6c6c7472
696b706f
63635f63
82836c6a
8c8d8e92
7c7d8181
7c7d8180
7a797d7b
70707372
85847170
9c9d9190
a1a09b99
99979fa1
8c8d8887
a5a59c9c
67698d8f
5c5c4f4f
96957a7e
8c8d9495
77788482
6e6e7071
6a6c6d6f
61625f60
82846e6d
8f908e8f
7d7c7f7f
a5c30114
40da0823
00003eb8
3eb80000
a3006666
04ffc666
00000000
c96f4000
fec003c0
10001b58
1880d480
d4808a80
62801e80
ba800c80
aa801680
e4806080
fa808280
e280e680
2aca6640
00000000
00000000
5c5e6162
423f4a4b
4e4e3e3e
8e8d6c6a
a2a5a7a3
6e6b8c8c
66695c5e
93927d7d
82829594
4e4e676a
57554e4b
8c8c7172
92939493
8d8c8d8b
a4a09695
b0afacac
a9acafac
9895a6a3
75757e7d
7c7e716f
5d5d5e5e
40404b4a
4f4e3e3e
8c8a6c6c
a6a4a6a4
6e6e898c
67665f5e
90907f7b
85829597
50506867
57574d4e
8b897071
91909794
8b8d8c8c
a2a39995
afaca9a9
acababad
9699a3a6
72727f7c
7b7e706f
4f525859
42423e41
59554343
80816b6c
8c8d8d8c
6c6c7d7e
67686263
8d8d7e7a
89859598
50536c6c
60635353
8d8a7e7d
84878e8f
7d7a7b7d
8785827f
999c9291
9c9b9d9b
9699989a
81828786
7b7d767a
5151585a
3e3e413e
58584346
81816968
90909090
6b6a7c7d
68696162
8e8c7d7d
86859798
514f6d6e
60615555
8b8c7e7b
88889190
7d7d7b7e
88858180
9b99918f
9b9e9a9c
9596979b
81818689
797b7877
4748504f
50514747
64625c5a
7672696b
86848282
76747d81
6d6c706d
8b87777a
8d8c9394
59587272
6a6a5f5b
86848282
777a8382
5c5e6b6a
5d5b5758
80826c6f
8b8d8a8d
8e8d8989
85878888
75767a7a
4448504f
4f4f4744
64615a5d
76746867
84867e7f
7472807e
6d6d6c6e
888a7777
8f8d9397
595a7372
68695f5b
88867f81
79788381
605f6c6a
5a5b5656
82806b6c
8e8c8d8b
8b8b8689
89858785
75767879
5f5f5f5f
71736465
7372787b
72716e71
82857c7e
7b7b8282
6e6e7773
7b7e6f72
8e8e8988
61627574
74746664
7b7d8181
66676f73
42415458
37373435
72705050
87848486
82847f80
8c8e8486
7c808587
5d5b615e
706f6566
75727b78
72726d70
82817e7d
797a8381
6d6e7577
7d7b7070
8f8f8c88
63647877
74716366
7d7d7f7d
66677270
42405657
36353331
716f5453
85868282
81847f80
8c8d8584
7f7c8784
7c807a7a
94948a89
87899293
7b7a7d7e
8889827e
8a8a8e8c
69667b7c
6e70605f
91908582
6e6e7d7d
797a696d
74737979
63656b69
31305251
1e1e191c
65623230
5c5f6e71
7b7b5e5f
a5a79594
bab8b1b2
7c807777
93948c89
8a8a9595
7e7a7f7e
8a8a8080
88888d8e
696a7a7a
6e6e605f
93908283
6e6e7b7e
77776a6d
7470797b
64626767
33325152
201f1a19
63612e30
5d5d6d71
787b6161
a6a59592
babab5b5
97978b8c
a3a59f9c
9799a09d
85848d8d
777b7f7f
78767a7c
5959696a
61624f51
96967f81
7e7a8d8d
7e807572
74747a7a
6d6f716d
36375c58
2a2b2023
66664845
5d5c6466
6c6e5e5e
8e8d7d7f
aaa99e9f
979b8a8c
a4a59d9d
999ba19d
88878f8f
78787c7f
7677787b
59586868
65624e52
97988281
7d7c8b89
7d7c7272
7574777a
6f6f6f6d
36385a58
282a2220
63624646
5d5b6564
6e6e6062
8e8d7e7c
a9aa9c9b
a29e9192
9f9c999d
95979193
8c8c9497
6d707e7d
67696a6b
46485757
5d5f4443
9fa18487
85839a99
7e7d7977
8784807e
8f928c8f
4f4c7676
3b3c3431
605c5456
64645f5d
76786a69
91918382
a8aca29f
9ea09390
9f9c9a9a
98989392
8e8e9494
6c6c7a7d
66666a6e
48485b59
5d604245
a19e8384
84859a97
7f7d7976
84887d81
8f8f8d8c
4e4f7976
3d3c3232
5e605656
64615e5d
75776c6a
92948485
aca89ea0
88888282
82828283
8a877a7b
90929594
6e6d817f
5b5a6567
4848514d
6e6d5051
a0a18e91
7f7f9996
77797171
94938285
a4a7a3a3
67658c8c
5b5b4c4f
6f6c595a
a1a08a89
bdbeb0b0
b9bac0c3
9497acae
8a878180
82828383
8a8a7c7d
8f8f9392
6e6c807f
5e5a6365
49474e4e
6b6b504f
a4a3918e
7e809997
77757272
95968481
a3a7a1a2
66648b8e
585a504e
6e6c5757
a1a2898a
bdbab2b0
bcbbc3c0
9898afac
8a8e8281
97999596
80819190
5e5b6f70
3c3a4748
45473c39
6c6b5f5e
63636e6f
6c686260
696b6f70
69686363
8f8d817f
79778889
797a6e6e
8e8e8b89
64667c7b
67686362
6f706c70
85867474
a7a6999a
8c8b837f
96999596
7f819293
5f5d716e
3c39464a
48453c3b
6c6d5f5e
64616e6f
6c6a6360
6b6b716e
6a686060
8d917e80
7a78888a
7c797072
8b8e8b8b
66667a7c
68676361
6f6e6e6c
84867272
a8a79c9d
84847a7c
93958e92
7e818e8e
605f7272
40404b4a
65634447
8f8d8384
66647f7e
605f5b58
6c6e6b67
6f6f686c
7a7d7b79
67697373
8b8c7272
989a9f9e
5a5e7f7e
5b5c5653
63676261
7a7d6c6a
aaab9496
84867b78
92948e8e
8082908d
5c5d7172
42414a4b
63644745
8d908184
64648282
5f61585a
6d6d6b6b
6e6d6c6b
7c797777
6a6b7070
8a8d726e
989b9d9e
5a5e7d7c
595a5253
63656062
7b796969
aaa79392
78767072
7f7e7c79
7c7a817f
5b576d6c
423e4545
7b7b4f50
a7a6a1a0
6a698b8e
5b5c5958
6e6f6465
76747070
65657472
59585958
98997474
a1a0abae
5a5a7f7d
5a5b5656
61616060
67696062
918f7b7d
75787072
80817979
7a7a8381
5a5a6d6b
423f4346
7a7a5153
a4a79ea1
696c8b8a
5e5e585b
6d6e6866
77747271
66657373
5858585b
969a7371
a3a3afad
5a5d7c7d
5b5a5356
64646363
67676360
90907b7d
62656e6e
64666162
6d6d6e6d
55566266
4c4b4947
8686605f
b5b3adaa
81829d9d
63676968
6d6e6563
72717270
57566565
5e5d504f
a3a47f80
a5a6afb2
64657e7f
585b5754
51535a57
4d494b4c
69675957
66646f6f
62656060
6e6f6e6c
55566663
48484649
87875f61
b5b4aeac
80819c9b
64666868
6b6d6165
72717171
55556568
5d614f50
a3a37f7d
a3a3b0b2
6462807c
5a575754
54525858
4b4a4b49
686a5a59
a29fafaf
67688686
4a4e5254
605f5052
95997976
8685a1a0
a8ab9da0
9092a19e
6b6e7579
6465615f
66636667
52535858
6e6f5a57
acab8d8e
a8a9b4b6
73718483
67666364
50515d5c
44434747
514d4949
9ea2b1b1
69668885
4e4d5452
5d5e4f51
95997a7a
8386a39f
aaaca09d
9290a09d
6e6b7775
63646260
64646a69
4f4f585c
6c6d5a5a
acab8e8b
a7aab6b6
6f708483
69666262
52515c5d
42434646
51504748
a7a5b0ad
6d719090
49495657
575a4a4b
93967875
827f9998
a2a39190
9d9ea6a7
6b6a8383
50505754
55555252
5f5f5455
8f917377
bab6acac
b3b1bdbc
82808f92
76726e70
5f5f6b6d
5a5a5a5a
56535a59
a7a5adac
6d718d8d
494b5958
59564b48
93957977
7e7f9998
a6a59093
9fa0a8a6
6a6d8481
53505556
54575252
5e5d5555
908f7474
b6b6a8a8
b3b3bcba
7f828f8f
7572706f
5f606a6c
5a59595c
54555b5c
999ba6a9
64617f7e
49464f50
64604849
9f9d8586
7e7b9395
9795878a
918f999a
5f5e7575
4b494f4d
5757514f
7f7e6665
b3b29999
ced1c5c6
c3c6d1d4
9596a8a8
868a8185
8c8d898a
89888c8e
73727d81
9b97a9a9
64617f7d
46454e50
60624849
9f9d8786
7d7f9493
96958b8b
9191999a
5f5f7676
484a504c
55554d4d
7d7f6869
b1b3979b
d0cec4c5
c7c5d0d2
9596aca8
86868583
8e8b8a87
87878d8e
71707f80
5d5a7a7a
4545494a
57574e50
87866c6c
a4a5a1a3
87879698
93928e92
81828c90
68657773
55595d5d
68685a5b
9d9b7d81
cccbb5b7
d7d6d9d8
c1bfd0cf
9ea0aead
8d8a8c8a
9e9c9090
9d9da3a3
84819595
5d5b7878
4847494d
53574c4c
8888696a
a4a7a4a3
86889897
8f938e91
83828d8d
67687477
55595a5b
68695a5c
9e9d8180
cccbb6b7
d4d8d9d9
bfc0cecf
9c9cafad
8c8b8c89
a09e8f92
9d9ea4a4
85819592
a09fa5a8
90919594
82839191
8b898481
97979492
7d7b8a8b
696c716f
64656969
56575a5b
63635d59
5a5b6664
3a374b49
41413333
787a615f
91949894
4546908d
807f6561
6c6b8487
2f2d4c4e
4c4d3838
9fa1a7a6
8e929793
84869094
898a8284
97969090
7c7c8d8e
696a6e6f
6164696b
59565b59
62655c59
5b5b6566
3b3a4848
43433533
7a775d60
93929596
44458c90
82826364
6b6d8688
2c2f4a4a
494b3535
afb2b3b3
9b99a4a6
84839292
92938888
9f9d999a
8a8a9497
7a777c7f
5f627171
50505455
686a5959
67696e71
43445855
5f5f4242
9ea08382
9e9dafb0
46468589
82826564
73768b8b
3b3b5958
55554141
b2afb4b2
9798a2a6
84859092
8f918989
9da0989a
88879796
7677807d
635f7171
504d5452
6a665b5a
69686e6d
43435755
5f5e4243
a19d7f83
9d9bb0b0
45478589
7f7f6161
72748a88
393a5555
57564244
a3a3a09e
8c899597
91927b7b
94948e91
9f9f9a9c
9a969d9d
82818d8d
5f5d7170
51535452
7a7a6565
76737d7d
56586463
8688615f
b5b5a3a3
9290afae
3b397471
6a6d5455
716d7a7b
54536163
66695a59
a4a49f9e
8b899699
8f907e7f
97949090
9f9d9e9e
98989f9f
81838e90
605e7074
51545454
777a6566
76737f7f
575a6463
86865e60
b4b7a3a3
908eafae
3d3d7175
6a6d5351
6d6e7977
55516164
6a685c5b
7f7c7776
72737a79
9a9c6966
8f8f9496
86868688
98999090
9a969e9c
80838d8e
76727a79
5f5e6c69
4b4f5150
62645455
6a696868
4b4e5f5d
43424441
2e315f61
4b4a393a
6462595b
74747072
82837f7f
7f807a77
70737978
9d9e6569
8d8f9394
88898885
9b989292
9a979c9d
80808b8d
7674797a
5d606a6a
4b4b5453
63635656
6769686a
4b4f5c5d
3f3f4443
2f2e5f63
4c4a3d3a
65645c5a
72747172
8583807f
51515151
57555252
6a665754
aba97f7e
cccdc5c5
b1b3c9c8
87889d9b
84858181
83868483
9d9e8b89
afaeb0ae
7c79a1a2
72716e6f
6f6f7675
3f3f5453
292a3131
302d2728
5b594041
87887776
8b879492
53545153
59575353
69675356
aaa97f80
cccdc4c4
b2b1ccc9
87889c9e
84828483
83858384
9d9c8c8a
afafb1b0
7c7da09f
72726f6e
6d6f7678
3e3d5452
2926312f
2e302726
595b4242
89877678
8a8b9292
4e4d5050
56544e4d
5d5a5252
9c9d7270
c7c9bbb9
c2c2cace
a7a9b4b5
9091999d
85848788
8d8a8585
898a8d8e
7c7f8a87
91908885
93909a9c
61637b79
3b3b5050
30332f31
62664543
9b998484
89899d9a
4c4f4e4e
56564d4d
5b5c524e
999b7272
c8cababc
bebfcccd
a9a8b8b6
918e9999
85848887
8b8b8588
89898d8f
7c7f8788
90938488
92909b9b
64647b79
3a3d4f4c
34342f31
64664743
9d998487
898b9a9e
65676865
686a6a68
61625f5d
93916f6f
bebcacac
c6c2c6c5
bebbc3c0
9e9dadad
8b889292
72708284
5c5a6362
83806c6d
a8a8979a
a8aaaeb0
7e7e9794
5455676b
4c4f4b4a
7c7c5e60
9f9e9695
7e7f9696
66686866
676a6b6b
5f61605e
90927271
bcbdaead
c3c6c2c4
bdbbc1c4
9d9fb0b0
888b9392
70728184
5b5b6164
84806e6d
a9a69796
a9a9b2ae
7d7f9794
53566a6b
504c4c49
7e7e5f5f
9fa29697
7c7f9696
797a7879
76737d79
605f6866
77766061
a3a38c8c
b2aea5a7
b2b1b2b4
9b99a5a7
999a9897
6d6c9090
46454d4d
8786605f
a7a4a3a4
9392a2a3
7e7e8986
6a697377
66636461
8685716e
a4a89a9c
86889c9d
79797b78
77737b7a
605d6866
7a765e5e
a3a18f8d
b2b2a8a5
b0b2b2b2
9b9ca7a3
999c9997
706d908d
4242504e
84885d5f
a6a6a2a1
90949f9f
7d7c8888
6c6d7374
64656161
8888726f
a4a49e9e
85869c9c
