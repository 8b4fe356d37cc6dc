a5c30114
c08408c1
00000000
40000000
ba050000
b5000000
00000000
3f7d4000
80000140
10001000
de80ba80
fc80ce80
9e80d480
a680d480
8c80ae80
b4801e80
4280b480
fe80b280
3998d340
00000000
00000000
7e7e7d7c
7c7f7d7d
7f7f7e7f
7d7c7d7d
807d7e7f
807c7e7e
7d7d807d
807d7c7f
807d7f7e
7d7d7d7d
7d7d7e7d
7d7c7f7c
807d7f80
7d7d807e
807c7d7c
8080807e
807c7e80
807e7e7d
7d7e7e7e
7c7d7c7c
7c7e7f7d
7f7f7c7f
7c807d7f
80807c80
7e7c7f7d
7e7e7d7f
7e807d7d
8080807e
7c7d7c7c
7c807d7f
7c7c7e7c
7d7c7f80
807f7d7d
7f7d807f
7f808080
7c7f7f7d
807e7e7e
7f7c807d
7f80807c
807c7f7d
81808080
7d7d817e
7e817f7f
7e808080
7f7d807e
7f807d81
817d7f80
7f7e7d81
7f81817e
7d808081
80808180
817e7e80
8081807e
8181817f
7e807e7d
817e7f81
81808080
7f80817f
7e7d7e81
8081817d
7f7f7f7e
807e7f7d
7e808081
7d7d7f7e
7e7e8181
7d7f7e80
8181817f
7d817f7d
81807f7e
81817d7e
7e807e81
80807d7e
7e808081
7d7e807e
7e81807e
7e7d7e7d
7e7e807f
807e807e
7f817d81
81817d7e
5f5e605d
5d5e5d5f
5f5e5c5d
605d5e5c
5d5f5c60
605c5d5d
5e5c5f5c
5f605e5d
5d605f5d
5e605d60
5c5e5e60
5c5d5c5d
5c5c605f
5f5d5c60
605c5e5f
5f5c605f
5e5f5f5e
5f5d5d5e
5e5f5c5c
5e5d5d5d
5e605f60
5e5c5f60
5c5f5e5f
5d5c5e60
5c5c6060
5c5c5f60
5f605d60
5e5c605f
605f5f5d
5f5d5c60
5e5e5d5f
5d5f605c
5d5c5e5c
605f5f60
5d606060
5c5c5e5c
5e605c60
5c5d5c5d
60605e5c
5f5f5d5f
4d4f4d4d
4c4d4d4c
504e4e4f
504c4e4e
4e4f4e4c
504e5050
4d4d4f4e
50504d50
504d4f4f
4e4e4e50
4e4d4d4c
4c504c4f
4d4d4e4d
4e4c4d4e
504e4f4d
4c4f4c4c
4d4c4e4d
504d4d50
4e4e4e4f
4d50504c
4c4e504e
4c4d4f4c
504c504f
4d4e504d
4c4c504c
4d4d4d4f
4e4f4f4f
4e504c4c
4c504e4d
4c50504f
4c4f4d4f
4e4f4f4f
4f4e4f4f
504c4d4f
4e504c50
504d4e4d
4f4e4c4f
4f504f4f
4c4e504f
4e504f4e
4f4e4f4d
4b4c4d4c
4b4b4c4b
4c4e4f4f
4e4f4d4c
4e4d4f4d
4f4b4b4f
4e4e4b4e
4d4b4b4e
4e4c4f4f
4d4b4e4b
4b4c4f4c
4b4b4d4d
4b4e4c4e
4e4b4e4e
4d4e4c4e
4e4d4d4c
4e4d4e4c
4e4c4d4f
4c4c4b4e
4d4c4d4c
4c4f4f4f
4e4c4f4d
4d4b4c4d
4f4d4e4c
4d4e4d4f
4f4d4d4f
4c4e4d4b
4c4f4e4c
4e4e4c4b
4f4e4d4d
4d4c4d4f
4f4e4e4e
4f4f4c4d
4d4e4f4b
4c4b4d4d
4e4c4f4b
4b4e4f4f
4b4e4c4e
4f4d4c4f
7b777977
7a787a7b
78787b77
7b7b7979
777b7879
7b797a7b
7977797b
7779777b
797a7a79
787a7a7a
787b7777
7a7a797b
7a797979
7b79797b
7877797b
797a797b
787b7879
797a7978
7b797879
77787778
77787979
7a787a7a
7b7b7b78
777b7878
7a797a78
787b7779
7b787a79
7a777b7b
797b777b
7b777b7b
7b787b7a
79777877
79777b7a
7a78777b
79787879
78777a77
777b7a78
797a7777
797a7b77
7779777b
999b989b
97999797
9a979a9a
999a9797
99989a99
97989898
9a9a9998
9a98999a
98999897
99989a97
999b999b
98989897
979a9898
9a979b97
9b979b9b
99979b97
9a9a9b99
979b9a99
9a9b9a99
9a989799
9b979a9b
999b999b
989a9999
999a9a99
979a9897
9a9a9b9b
9b99999a
9a9b9a9a
98999a9b
999a9799
97989b98
9b979b97
9a999a99
9b979b99
97999898
9b9b9997
9a979999
97979b97
97989b97
9a9b9a97
aeaeacac
b0b0aeaf
adaeb0b0
afb0b0ac
aeaeadad
acafb0b0
adacacb0
afb0aeae
aeb0b0ac
b0aeaeaf
aeafb0af
afacb0ac
acb0b0ae
aeacadac
afaeaeac
b0aeadaf
afadb0af
b0adb0af
adafacaf
aeadaeaf
afb0aeae
acafb0ac
aeacb0ae
aeaeacae
acb0afb0
afaeaeb0
b0b0adaf
afaeacae
afacb0ac
aeb0adae
afb0afae
adacb0ad
afb0acac
aeacaeaf
acafafb0
acadacad
acadacae
afb0acb0
adadadae
adaeadad
