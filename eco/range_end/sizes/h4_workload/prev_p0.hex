5eb9af565a8595b2
dac9cc5dc312fbad
c3fb059b01f0e9cc
0000102303f80aae
fc0312cb00020078
fffb0f91fff30cd6
0ff8ef4e0ff8ed27
1800fac60ef8ef0c
ff030fff3902f4c7
fe030a8cff03018c
fffb094efe03efbc
17f80dedfff9ebc5
07f8130607f8fd00
0a02f10d0000edd0
fe7b0e98fe03f905
3870ea6ffc0915ac
0070f57bf0fbf5eb
01800360000a0600
07f8f065c7fbf7b6
0e00fab607880067
fffb0e4b3d821459
0000051afff9feb4
f803064c00000234
f07b0be7f873ebaa
ef18cd29ef0e8e70
45960c143ca59f4d
bfff043fbffffa81
000418a506fc0172
f803ec8c000216a0
fff917acfff3f078
03f00b2e07f80858
2c0401a8060806ee
fb8100827f860286
fc010540de010f50
fff315e1fc01eae2
3ff80a04fff9f13d
0ffcf9b90ff81627
3f06fd691d0400ce
fe01f7dffe030fdf
f87fe7f7fc01f6e0
807d0588f07f0191
83f5018e01fe1026
06f8f58687fbf026
00000db90000e77f
e2fb0ac24000fc30
003c14c36078f2fe
f807f61a8007f953
f87f132ef83ffe05
11fedb3d536eb85a
b5132e3303b22402
3fff09db3ffff30b
180c19061c7cec92
f003f1e11006062a
c1f104c4f1f3fab1
0000110b01f0f717
4004f18b0000f4c6
e0c30a28e0e70e9d
0000f54b0000fe6e
ffc117e8f800f2b9
07f8f10ffff9fda2
0f88f68707f80ade
7fc6f2653fc4f6c3
bc0113443401eb4c
f83f1898f800102b
f3fffcf1f9fffc82
87ff0ffe87ff065f
0c78e80a07fb0fa0
00000cc9006011ef
c071f1358000efc9
003c03ecc03803d3
e00710688007ecb5
f07feb37f01feaf2
2f2c970e30b34b74
54cec1b1d7512519
3ff80eeb3ff014ee
3c0c18420c3817eb
f8271800f8060cb1
c0f903e5f0f3eb50
007c0a0e00f8ebb9
8000e7fc0000f1c6
c061eb91c063ef2e
0000186f00001886
fbe30c75e00116a3
07f0fefdf7f109eb
00000b7f02000400
7ac2131d68c0ee82
0000f2d50000edc3
ff1ff92df801ebfb
fffffc04ffff02e4
07ff05701fff0280
0038ed3200780630
e03fee2d003cf273
c07f0a3fc07feb8f
803eeead803df8e6
c00712108007f0d7
f07feab4f0171798
addee282b55a39db
d14bdf4399afed2c
0700ffc423e0f07b
7c0c11fe0c000491
fc7ffb16fc0f0a89
b3ffec19fdff12f4
01fe179603fe02c8
803705b6007ef8c8
c07f0a89803f0751
8007f4b8800feadf
e3f3f04ae007e970
03f8ebcbe7f9ec2d
00000ab700001565
e020e959c0600121
40020ff4000018e6
ff87e9aae007fafa
fffff3c6fffffe08
00f8fa331ef80ec9
0018efcf0030098d
e17f08acc03ef4cb
83ffe88ee3ff054c
8f3feb51873f0f6a
f80ffe779c0f1766
f87f0dd3f81ff9fe
ef912fc6babb4f14
19824f2ceb7d1644
0200033203f00d49
fc02fdf10000fe74
fc1f014dfc071785
ffffe9e8f93ff0ed
0fffe99b47fff323
0c3f0c510fff0573
d03f0ec0883ffd55
d00f03a9c01ff74c
fbff1200f0070606
00f8f83681f90d67
000409f5007c0944
c03f03cd803705a6
c007f6c0c00d1463
e783fb00c307ffa8
7ef0ee08ffe10bab
307805a53878fae8
001e0c32003cf035
ffff0d55c01f00a3
83ff16c0fffffd1f
07bfeb58039f1358
fe0fffa4be0fe85f
ffffec65fc1ff781
eda5dca1072587f7
0feba03cbc0a8def
00800a2a83ffedf5
cc0203a400000f80
fc03f853fc030d8b
f7fffffbfbf9e84b
0ffc14c487fc0c05
1f3e15070ffee752
fe1fecc13f3f1857
ff0f0083ff1fe961
feff0a33ffffe901
00fcf00998f9f9e2
003e11bd003c0131
c07ffb07803f1346
81cf04edc07ff6e0
8383f0e881870148
6c00fb4bc601f30f
737c144a7838fe51
861ffb59c7be0c69
ffff02d2df9fe8cd
03fc05edfffff82a
0000ebac00c0f11d
fe070d2e3e00ff06
ffff0babfe070629
16fc733a37f75f1c
f26a705e51ddfcf5
01ec0408bfff03c6
000303b4000406e7
ff0311e2fc03f71f
fffbee33fff7163d
0ff0e8bf0ff0fc18
3f0017860f90e781
7f0f13ab7f1efa1e
ff8f0e5aff8ffbf8
fe7fec40fff7f8a9
397efef03c7ded7f
023f1075003e0b1e
fc3f0c90c43f10a9
d1ffeb30f8ffffab
0001048c83e70c47
4000fe270000fc08
f7ff1112f89c0745
060f021bffff0ff3
f8f310802c0718cd
03fc147471f9f3fc
000016de00e412cf
e000ee432000e8db
ffc3076cfc01033d
7213f66ebeb1925e
a6bbb11226cca461
1bfc0c763fffed7b
0403018f0206119d
ff83ea29fe0301c5
fff91702ffff11bc
00c0fe090ff013a3
000009d700000ca4
ff80fec96e80e715
ff810efcff8014d3
7e1003577f000041
ffff05b87d3c06d7
8f1febc5f7ff0bfa
ff3fed9b8e1feb86
fffff00affff02c9
0766e8381fffea09
880018760000e780
f8f7048efedf1488
0000fe7400c9f299
e0310a6b00000e4b
42fcfbc6e1f8fe76
003e009900fc089a
4000fa510000f485
e9010dabe001fcea
63bcb10aa601535a
857321b90f0363a6
3ffcfa393ff8f9ae
0606188a378ef26d
ff830bfcfe03efb7
7ff0f554fff10f9e
01e0141017f006f8
0700020d03000315
fdc008bd8e0015dc
1780fbc97fc00f15
7c0002c3060014d4
ffff0f8fff10fd39
1f8ef6abffffecee
ff030a4a1f01ec50
ffff10a2fffff5c9
1ffcfe893fffed5b
bc07ec051e0ef860
fc73f343fe670568
000011073078e8db
e03f0a2900001819
c0fffc6ce0fffa65
003ef3c8007cf061
c007f701800ff965
c083116dc0031645
66d487abf649a800
ec858457263486a8
79fcf73a201018b7
000007a771cc085c
fc01069b0403141b
7bf0e8f0fdf1f934
07fc0fd823f80021
1d8706640feef2e5
f5e1e8af9e03fa9c
34c0f7f5ffe10dd9
00000fc50000fc85
fffbff59f980feff
0f80f831fff0f5a8
7f80e73c0f800f6d
fff00692ffc1f1c0
3fd806e83ff8fc34
3e06f5263e04fe50
fc3d0c5bfe1316d6
781fee197c3ff836
d3fff482d01f0655
827ff3f9c3ffed47
003f0d44003c0d6c
c17f122e807f07a2
87c3fc9c8307f60f
2f3d9a2f82b872f0
a2dbacb738ab5c49
e078f3490000fab1
000014d8c0e80166
c001f31600001413
f3f80df5f901f09b
07fc0c3f47f8fd08
1d4005670efe15cd
210015943b000dfe
7c68fe98ee7b0627
10000c600800eb84
e3e10134f083055f
0780ee2d03e0ea32
7f80033e0780ea0e
7fc0f4917fc0ec2e
3e00e7c53fc0feca
780002fc3c00e94a
fe11f7f7f803e8b4
ff3f05bcfe3f15d9
fffff34dffffec7f
1f3f1244bfffeaa5
ffbf11240f3cebd3
ffff0c6dbfff13a7
8ff7053f97fff701
4a4e7843f18a3083
111a87c298a06dfc
c07ff27e8007f2fd
006e04e8c0fff5a3
8003f3bf0002ebf1
fffde820eff30cb9
04e0ebd78ffcfa9d
000015f6000011a4
e180faed6182f07c
e4380e8dc63aef9f
f00717cef80e0c55
c1f30272f0e70736
01c0edd803f00193
0000e9a80000fb07
60c0fe54604005c0
0000086a0000e850
e0000bf7400001b5
e0011729f0011329
ff0f0322ee03125b
fffff828ffdfedc5
1f9cf9993ffdf721
ff9f00ad079c18b0
ffff05863ffff552
1fd0045e3fff0bf5
76aabbf45e31019b
bde5401e49026260
c07fede3803f12eb
81ff03d1c0ffef9e
81070723000f1837
ffffed74efffe98c
0000f4a418f805be
4010e7d000000b77
80c4eed2c1ffed94
0000f2710212fe61
f83f02d7f80ff6c2
d3ffff81fbff185c
00e0174303fd1200
0000f8b20000f358
f0600890c020e892
0000ee448020ee7e
f807e84ec000eedb
c003171ff007ff0f
ec01fac1c401f915
78e0ec34fc8001c4
23c0096171f0fcb0
078008d70080fea9
7ff811673fc0f3ac
0f80feb33fe0f46e
3884a29310c008f9
ae52ff4baefd08c5
c07f0f5a803ff76b
83ff0a51c3ff09b2
0387052f03df0231
fc710b678ff3f9cd
0038fa4538781125
c07ffd7f003ee70e
83ff01ffc3fffe96
0000fbc0020a0bb9
fdbff9e9fc0ffec9
f7ff145cffff1891
03fc181d07ff0a41
001e05d603bef295
fffff10acc3fe89d
801f0f92fe3f1830
f83f1054f80ffeeb
c2470968f1ff0345
0001ec6080031494
f000ec15f8010ae2
43e8113971f0fa35
0000fd8f00400bf6
7fe00e2201c014de
0600efe107e0ec0b
160b1a81aa29b61e
533bd350c8c896fa
f9ff0171803fff44
83ffeca2fbfff4e9
03c6054503ff1887
003009940203facc
f83eedb3783cfe6e
f9ff0160f83ffcd9
83ff0e0afbfff67b
00040f55020e115e
f8070eb3f8070b02
73fd153afbfbf415
03fce8e203fcfc03
000f0ea003fe13ba
f9ff0f5a081f1247
000fed83f21ff91f
f83f03cff80701c5
f3ff13ccfbffec11
88030f63000307a3
f9ff13b4f803e84a
83fffdddfbff164d
002002b303fcfae3
fbf0147e81e0ef40
020003bb03f0ecc4
fffbec623d82086a
0000f15bfff9e912
f803053700000a79
f07bf050f8730376
0000ea300008f0f3
c003fed6c003e851
f903f311f003124c
cff900e0fffbfb33
0f80105d07800d7a
fff9f2b1fffbeb96
000814f50ff8eb38
f803eb700000e9da
fffb0386ff03f41b
3ff800f1fff9fc47
1ff8031d1ff01169
3ff809cd1ff8fef6
1c00ef1b1ff80aba
fe03f4f13e020b73
ff03ece1fe03f3ac
fff3fddeff83ed72
3ff8ebf4fffb12ef
3f80edb63ff81883
b7f77d8fd2a934da
d817de74c3f9cbc2
e2fb1689400000a7
003cf1a5607818b1
f807f1a98007fc45
f87ff4d3f83f0540
803ff3dfe07f0959
c007f162800ff03e
fff7f9f7f707ea28
9ff9febaffff09ca
1e80f9a81f800339
7cf8051d7ef0f52c
0000128500f8fd1e
e003f9dd000008a1
ff83ebc4e7031369
7ff8fb87fff1ea64
1fc007411ff0ebbd
3ff0ee831ff014b2
3800f7c63c0018ef
f001e80070000ade
fc01fe11e803f157
fdc10a49fe030ac2
37c0f87e7fc0e8e9
0f80fd7407c0021f
f232d191fa7d2ec3
72f1c76f5a40e508
c07103598000eb89
003c104bc0380491
e007fdce80070a43
f07f13a0f01fe872
803ff1f2e0fff312
c38fff8c800ff9e8
fff7fd1fe787e86b
3ff80bd9fff10d7b
384015483ec0ee3d
207001a130701815
000c0e0f0078165a
c107f4420006067d
ef81010cc383ee51
7fe0f039ffe00eb7
0fc011011fe0f5ed
1c00004a0f0012f8
7800fb1e7c00ea9d
c0010c98f002f0ce
e001ff21c0010cbf
f5c0ebf4fa01ede9
17e0eb647be01393
0780ee0207e007e7
be006698ce067227
62011e423a42be2a
c07f04adc07fe84d
803e1477803df145
c00700b28007fbc1
f07f062df01715e9
81ff145de0fffacf
87cf04b2030ff551
0fc00d06cfc305c0
1c0013de0e000bd8
70001143380003cb
e03917646030f5b3
e07f0e75c03f177e
81cfec2cc0ffed9d
8381159c81830dd9
7fe0e92347e013b5
07e002621fe00c73
080007230600ffa5
f82efba1f8000a9a
e007f708f82ff295
e003f402c007f459
f1c10e48fa03fff6
27f0ef8ffbfbfe1d
0000f25900e0f03b
9ee2b2a0210e248e
153fdd5e2d1ec9ec
83ff1753e3ffe995
8f3fece5873f0ed3
f80f0b4f9c0f13de
f87f067cf81f11e7
83ffedfed1fff239
07e7f73b07ffeb69
1ee0f8498fe1e81e
0000156000001799
f01c0665f000fb7b
c01fe7efe01f030f
fd7f051bc03fea75
97ff1716ffff0d29
07c0f63503e709ab
0ff0021207e0fe1e
00e0e90e0ff00e4e
0000f0200000fc09
f01f17dbf0020b25
e01f0af1f07ff153
c407029e820f0118
f0c10e0ffc070cea
00f8eecafbffe9d4
0020fdf800f806c9
c4c231fabb6b3da6
fca47035810f33e9
83ff0971ffff1045
07bff9a6039f0bd8
fe0ff436be0ffa76
ffff1881fc1fe8b9
97ff0dc7ffff0d6d
0ff010b707fffc55
1c60f43e0ff0fa1a
1000062a1800ed9a
f13fffcdf01f0fe9
c71febebf33fe906
ffbff4bdff1ffe2a
fffff87bffff001c
0feeeca51fff0a38
00f00eca03e0e96b
0078f2f200f80d89
00040f930000fbdd
e017ef54e003f6b4
c0ff1192e0ff144a
800317ff808ff6ac
e075152be00bffb1
007801bdf0fff015
003c006e007ce8a1
0b7de7c0339dcb19
177fa9838a686bf6
03fce9c8ffff0d75
0000eb2600c00221
fe07fd333e0016be
fffffc2dfe071138
3fff016fffff0037
07e0fb2d07f8fc98
3c38f4970eb00f1e
f80ff3567c0cf86f
f3ffe7ddf01f06d1
8f8f0dbbe7dfe714
ff83f6499f87f4a6
7ff80dbffffbfd4e
1ff8f1c63ffc15bb
007002ae1c70fc1a
003cf4f00078ea3a
c00fece3000ef90b
e01ff99ee00f0d28
c07fe7b6e6ff03b0
0001ecab000ffcd6
c137f8f440030541
c77d06b4ff7ffade
873feb780f7e0850
bc532d89b1da7758
dc86a61ab4bad3b1
03fcf60271f9f95e
0000ee0500e4f470
e000fd182000fb88
ffc3059efc010b34
3ff81044fff9ee44
07c00a1607f0ed24
0c000762060005e3
f80f11af7c0e0b68
fffff8e2f98f0e66
0fc00697cfefe983
3f80ebee1f80f4fd
7ff0124a3fc0f497
3ff814ec3ff0ec4b
383c0afe3c780966
c03f0945b03efbc7
c01f1154c01ff21d
c7fff33ac19ff6bb
8c7ff7d4c67ffb2d
b13f16d9383fec73
c7bf01b1c30ff1a1
fffff7b9fffffed7
bfbffc7cbfffe9f0
d34146901db061f6
55833e19220ef9ac
42fc18a3e1f8fbee
003ef49a00fcff61
400003240000fff4
e90113dde001ee02
7ff8eb06fff1f53c
00e0ea1703f8f94d
00000a0800001824
f90f0838f803fb1a
ffff1026ffff0bf6
0fc0f1220fe10ebc
1800f68f0ec0ebc5
60c0f9f13000fdbc
0200ee0d4180170d
783e042d0418f5e5
f83fe935f83f028e
d1fffe4af03f13f3
87ff12f9c3ff0496
0e1debfd0613fa6b
ffffffa9ff3f0284
8fd7fffe9fcfe90c
1fd0e84c9fdbe862
0780ed413fd80ff0
2b76acd4295504bb
610363ebf51037c0
c0ff16e2e0ffea07
003e10ff007c110c
c00711e3800f025b
c0831466c003ed12
47f8034ce7f10eb0
0078090400f8fc32
00000f66000008a2
f187fdc0c00316a7
c7f100fcf7e70a7e
0060feb907e0030f
000015430000eed2
e0e0f6c360000c8f
0000ec9ac0e0f628
e81eec8d000012b7
fc1f05bafc1f11f2
fdff09b7fc3ff569
03f30e5fd3ff0c0c
070006ec0100f812
fffff685ffff0bb9
1ce00cb5bfef0378
01e0f5ea39c0ea3c
008002bd07e0f1d5
f1f812aae617f691
f80ba880b120dad7
827f1297c3ff05e0
003f0233003cea36
c17ffa42807f136c
87c3e8d58307fe7a
0cf8eb3fcef30b55
007c0b8210fc073b
8007ef93002e0f85
e1e7059fc0071387
03f003b1e3f3ff6d
0020ea7b007018d8
c00c09d1000013af
c3ffff8fc03ffa53
000f0870c0ff069e
c00317ac0000e770
fe0fe900f807f707
ffff16ffff7fea2b
03f807c8bfff002e
078006f90180ec7e
ffe105fccfc1f7fa
386014c03c40f2d5
01f002c831c018f3
0000eecd03f801d2
a387e8ec9ca5d63a
3a34ec2ad311056c
1f3fe8c9bfff0c6c
ffbf07f90f3cf20c
fffff5e8bffff4de
8ff7ee6f97ff067f
3c7812659e7bfc80
007ef294387cf5d1
800f05a4003ff035
e3fff029c00ff42e
00780aaec7fb03fd
003c021c003809c9
e13f156fe03ef9f3
c7ff03b4c3fffbf9
0c7febf587ff1392
900716db00070fd6
e1031136f0030444
fffb0654ff03f88d
3ffc13f5fffff323
03c014d903ec0c9f
0e00f84107c0fbea
7830eafe3c0009b4
f7ff009ffbfe0c15
0720189b07faf7e1
65109cf1b8a48930
3f34f4ca0b986f7d
1f9cf9213ffd0aaf
ff9ff797079c0b3a
ffff00213fff0d4a
1fd003f93fff14e8
3c3813dd1e00faea
f0fff3fcf87ff80a
800f0a5a80ffed8c
efffe94481ff0322
0078164a87fffcdf
801eeb2b001cec1b
f3ffec92f01fee03
87fff5e8c7ffffd6
0c1efe69067d0cb3
f807f9fd380f0aaa
c303ecedf307e7ba
ffd1fcb8cf01ecb2
3dfcfc5ffff80a31
03e2ee8111fc0cc4
0000f3ed00c0f022
f91cec6b00000184
f7ffff0efbfffedf
0fbc0af307feed08
9db324db69dacdbb
5182c3a8f195803e
23c0e8f671f0ead3
078015d000800cde
7ff805cd3fc0071c
0f80feeb3fe0f700
7c10ebb60e00f86a
fffff3c7ff3ff895
001ff465fffff781
81fff29200ff0b8a
003c0ae200f90704
e01fe729001cf40e
fffffd78f3ffeb78
07f8060b8fffec5a
0008f85a0010fd22
fffffee7f80e0003
9fc3e8dfffefe851
be0011389f831585
7cf8fd59fe30fd3c
00fc079479fc1477
0000e9cc00600830
f187e9ce000002d5
c7f9ff87f7fff99f
0f8018bf07d8eb64
3628395eddf4d0b8
38684366bea20405
43e804b271f0f011
0000ebf4004013cc
7fe0013401c00cf2
0600047207e0eae2
7c0017e904000f5c
ffff0082fd9f0bd0
3c7ff6faffff0861
83fbf8b731f71147
001c15f900780282
f00f1712000e1852
c7ff0084f3ffec0a
07f8eeed07f9e80b
000003390000e8da
ffffef3df807e78e
07c500aaffef00b2
0c00ef1e0f800733
fc78fb5e7c00f4cf
03fe0a26fbfe0ffc
000e14a5003cee40
fbe7ef9dc00714a9
07f8ec20f7fb1028
0f80126907c0faf4
f9600867379902ac
6ad0d853a3a63e57
83ff02e4fbff1065
00200d2f03fcee30
fbf0f23881e0f5e6
0200f08103f0f5c7
f800e83b0000f634
fa11112af8030d1e
783cfa8b7018fc51
fbffea8479fe0cfd
001e01ae023df0d9
f9eff88bf80fedc9
83f1ea2cfbf7eeac
03f804df03f803d7
0806f21700080c56
fbe3ffc9f803f37c
03c0e8a9f3e1e95f
000009340200ffbe
f831e7bd78000e01
f3fff95ffbff0d58
000e03af023e17ab
fbfff11df80f0615
03f80fc3f3fb0928
0000112c03c007b1
04e71116761a414c
b3d1a05a5fe7b296
91e2cf6adfbea731
5ad282a7e435745a
03f8000023f80000
0000000000080000
f9030000f8030000
fffb0000fbf30000
0ff800000ff80000
000000000ff80000
ff03000018020000
fe030000ff030000
fff90000ff7b0000
07f8000013f80000
0208000007f80000
0802000000000000
fefb0000ff730000
0000000010780000
c001000000020000
c1030000c0030000
fff90000fff30000
0e0000000ff80000
fffb00001d020000
00000000fff90000
0000000000000000
c0030000c0030000
3f583433402d551a
81e8be6b6b1009a2
03f8034f03f8021c
00060049000c0a24
ffc70877fc07086c
bff9f5e9ffff0af2
0ff8f68d0ff8f99f
18040dbc0e38fc27
ff0306af7f06f818
fe01072dff03012d
ffff032fff33f68d
07fc06ce7ffef086
06fc0e6707f8fdb1
1a02f8be0004f141
fe7f08d9fe33fb76
387ef61ffc3f0e0d
807f01f2f0fffa9c
818102a1800f0541
c7f9f456c3f3fa87
0e00fce707f8fa17
fffb075c3f800bba
003c1124fffdff25
e03f023f800ffed6
f07f11d1f83f0521
f7fedce662951555
3be877be334f3852
07fc0133bfff013f
000610d1000c10d6
ffc7f4b9f807f6fd
07f004f9fff30bbd
04f0fb9806f005ef
3004f97700080b2c
e003064d6086f87c
fc000411e0010879
fff9f156fe00f0a3
17f8fd21fffcf82e
07fcfc8a03f80ce7
3f02fe7a0504009f
fe19fa7ffe03060f
f87ff0f8fc1cf871
807f0329f07f0132
83e7016f016f0b57
07f0f42687f3f4f7
0000097a00c0f2af
e0f308c30000fd31
001c107460f8fa2f
c01f0203801ffdb6
f83ff794f83f0451
86f9d04b307a14b8
621f089b9f732761
1efcf1333fff044c
100602cb180c0ef7
f0e3fc02f003f612
01f0f9b8e1f10305
0000f8f700700acc
6044f5e70000f7fc
8001f6ffc0430a6e
c000f9bc0000ff8f
fff1f6aef000f87a
03f8f72ffff8fde3
0188f94800f8f68c
6787f5a603c4f8c4
fc01f7f1a401f3ad
f83f0ed9f80007cc
e3fffdc2f9fffd53
87ff08af83ff02cf
0cf8f0db07ff04d1
0000077a006007ef
c071f6660000f4aa
003c017dc07802a4
c0070123800f07e4
f03f1031f01fee53
92f1d341e759f544
78d4548e2a51f5d5
3e380e1c3ff806ec
780609a23c0c1103
f073efd1f80712c1
00f8f54ac0f90256
0008f6170038052f
ffffee32ffff04bc
802f0682877f05d4
c003f53f80071277
f0010607c00110f4
43f804eff3f0069c
01c8080f00fcfcd7
02c20bfe004008b8
0000f7460000f384
fc1ffb1ef801f66c
fffffd95ffff01d5
07ff04110fff01d1
0038f1f300f80511
602ef5be003cf644
c07f044fc07ff82f
803ff69e803ffb57
c0070043800ffc42
f83f02e1f807f41a
cd1863d9cdf6793f
12bcda9e31425eb5
1e0003723f80ffb5
fc0f05ca7c0807ef
fcff0d05fc3ffcf7
81ff01b9f1fff47a
011efb39011e10a7
ffff1701ffff11bb
1e3f12681fffeef3
fc0feea2be2ff232
fff305acfe070234
98fcfcb3fef90974
00fe026200fcf86a
0020f1d400ff0e7e
00000b85000010c7
ff87f3cbe007fd8b
fffff6f7fffffe19
00f8fc141ffc098a
0018f7cf003004de
e03ff5ce403cf534
c07f024fc07ff60f
803ff4fe807ffa27
e00ffbff800ffb92
fdbf1502e00ffb8f
06d0edc60e8d4196
9cec1e34a7983afe
0000ff1523800253
fc070f066c00fe72
fd3ff8eefc1f005e
17fff624fbfff359
07c7046407cff2bc
8ff9ebd28ff3ff49
3f1cffff1f1810d8
ff0f01847f1e0e5c
ffff0f21ff0f0184
3c79fccffe7ff141
00fe0cce187c0735
003e029e00ff0fc7
c007f861000d0fa4
ef83fbd1c307ffc9
7ff1f3f9ffe3065c
107803e63878fd29
001e08f3003cf506
e03ff42ec03f0014
e0fffa64e07ff22f
003ff22e80fffc6b
8007fc44800f025a
c0071465c007feb3
e02952b9bb74258a
50f5953fce712fc9
00000b5101c0061b
fc0306cc04000578
f9bbf05cfc03faa4
e7fe0936fbff008c
0fe6ecc30fee0f85
00000b251fe20819
6e00f14600000908
ff811114ff80022a
ff010182ff830aed
7d7c0688fe310438
327e0c6effff0609
007ffcc8847f0e97
808f02ae007ff8d1
c783fb91818700c9
7c30fc4cce01fadf
717c0bcb7838fe92
841ffd2a423ef386
f01f0654d81fffd4
c3ffed46c1ff005d
003f02fa807ff3f8
802f0a42807f136b
c38311978107fe79
c48b41c0197c178a
abd5c97f00edb8ac
000403c883ff0379
fc03faaf00020305
ffc3f38afc0301d6
1ff8fcc9ffff0aad
0ff0ebc20fe8f33f
0c0008280fe011c1
1000110d0000037e
f6c00ce6e0801224
00000bc660801593
f010000a700003c4
ee7ff75ff7ff08db
b83f0a410c3f0c2a
81ffef01f07ffffc
000101ed83e70758
4000fee80000fdf9
f7fe0ca3f83c0516
841ffbfafe3f0b3c
ffff0123ff3f05bb
9fffeaa4fffff96b
0f3fede2073f062b
dffff5e79ffff4dd
87f7ee6e97ff067e
70bfcbef7cb94330
0a967e7d73123b4e
000c0a5e9fff12f3
fc0300f6000200cf
fff709fdff03f21a
1ff00ec4fffb1213
03b0eb3207e00569
6ffc0b9f2ff80d89
210211a32846e970
fe610b0a830115f5
0000ff360c4010d5
f10002cf10000d86
cf1cf186f7fb081b
fe3ff5dc0c1818e5
fffff6bbffff025a
0261019d07fff1ba
800010a70000ebd1
f9ff024ffc1f0e39
0000ff45d10f0943
ffff0073ff1f07ad
3ffff326fffff84b
1fbeee49179cf998
fffffd09bfffff4f
1ff7fb7f3fff14e7
954ff1ac5686179f
e0063e8dc0d45391
038cf86ebffffc3a
de03f51806060ccb
ffe3087fff0305ed
1ff004b9fff1fb85
01d0022603c01051
06000c5d030000ae
7f8f059b7f3efed4
bf33ee21fff7f90a
fe0f0224be2df2df
fff7081fff8f0349
9f81fa32fff3f52f
ff1f06ab1f00f031
ffff0c13fffff8fa
0ffcff3a3ffff4fc
9c07f2760e0efa11
fcf3f634fe670319
00000b08b089f5aa
f0c10d81e003fac0
23d80e8561f0fdc7
0080fea800c0f48e
7bf805cc2080fb69
00c0101763f8f700
95fec1ca9469cd18
d0ebcb515321df6e
03cc050d3df8faab
06030b4c020404a8
ffc1fa95fe03037c
33f80042fff0ed31
07f4079f07e80b89
0f800c6d0f80ffbe
ffce0b16ff9c0f44
00100ee5ffd70a32
f80e09c60008fdc6
fffff4dfff8f081f
1f80f9d27ff3f899
7f82f19d1f00095e
fff804f3ffd1f4b1
1ffcfe2a3ff8fd65
3e07f8371e04fe81
fc7f078cfe031017
10040af8784ffa67
c001053c00020e7a
42e0fb37c0e0fd97
000007bf0040f11c
406000a50040fe35
0000047100600105
9a6777cec720e84e
259c7c50eaca4d45
00ec00e700f8f77a
00000da400000c19
f801f82cc001f837
73f8fe09f9f00a56
0ffc0cde07fc05bf
1900084f0fcc03f8
77e0085a3300068f
0800fc967e60ffc8
f0000a8100000ac6
f7e100b5f1c1037f
0780f63e07e0ef43
7f80013f0f80f48f
7ff004a3ffc0f4df
3e80ef663ff0fca5
780001bd3c00f2db
fe11fb28fc03eec5
fc2f043dfe3f0cba
fffff98eff3ff5af
9fff0e55fffff0d6
0f3ef529073cf0e4
dffff9a99d77f90f
87fcf60f97fd034f
9683b8587b6ddfae
b3b169f5a0f1b813
c0fcf84480780077
0000f032006c02e9
e00106448001fa7f
f7fcf245fff9ed01
04e00e6507f8043f
2000ec2100000fb7
c7b0fc9e6180f69d
3c0c0044ee38f65f
f0070b2f78060946
c3e101c3f1e304f7
0380f2ef03e00114
2c80efc90280fcd8
79c0f6727cc0f672
000005bb2000eca1
7800006d60000166
f0010e5af0010b4a
ff1f0233fe1f0c3a
fffffa69ff9ff2b6
1fbf0c95bffff0c6
7fbf0c250f9d1431
ffffffd2bffff97f
1fff020fbfff0d79
97e9b4ffad681c06
c7c0a91c6871faf3
c1fff78f807ff264
000f0ea881ff0312
c98703ff800704e4
f7fdfb0efffff3e5
0000075807f0f108
41ccf0b500000db7
8210fb36c3ceff77
480cf4920410fb86
f86f01c8f80ff923
83fbff82f3ff0e6d
03c0f18f03f80ea1
0000faa30000f749
706006c14840fe45
0000f2a50000ece1
f807f35f40000096
f0030ccff003feef
fe01fbc2ce01fa86
ffe1f929ff830125
37d807b27ff0fd61
0f8005880780feaa
7ffb030e3f80037d
07e0ff9c7ff8f861
7b9de8285f003433
2c4e178088bded18
fbff019281fff5ef
03ff020283ff07c2
89c70476000f034f
03f902affbfb08b8
0038f18f0238fc06
fbff0181783eff1a
03e101bff3fffafc
8800fca10000f4d2
f9ff0d5df80fffaa
83ff0e31fbff1402
03fc0e0e03fcfdc4
0000ec330224f953
fbfff6dbf833f03e
800e0cb3f23ffd3f
f80ff25ff80701b6
f2070669fbcff092
88010c0480030ef5
f800f256f8010863
03e00b6a7bf0fb56
0000ff3f03c008b7
7be0010500000a53
03c0f39273e0f831
fffb00001d020000
00000000fff90000
0000000000000000
c0030000c0030000
c0030000c0030000
e0030000e0030000
f8030000f8030000
c1790000f0730000
0000000000080000
fff30000c0030000
3ff80000fffb0000
0c0000000f780000
fc03000038020000
fff90000ff730000
038000001ff80000
fffb00000f820000
3ff80000fff90000
3f8200001f800000
ff030000ff830000
ff030000fe010000
ff830000ff030000
ff810000fffb0000
8775bc3f3b56515b
a4fdf8503a220e83
fffb075c3f800bba
003c1124fffdff25
e03f023f800ffed6
f07f11d1f83f0521
8007faffc00f07ca
c003edd2c007f8ff
f83f0cfde003ff77
fffffcc4fbff07ab
878f098b87ff00c1
ffc3f2b78f87092e
0ff8f509fff1f5a2
0000f52b00000772
ff07f98cf807f051
fffffdd8ffff02b7
1fc40672bfff00f2
1fc0ffb70fc21183
1fc006eb3ff0048e
3e0008041f80f68c
7e00f89d7e00f712
ff03f2537e000933
ffc30aefff83ff5f
3f80fef5ffc10b5f
191ef97afad3b958
1fead122097018e1
e0f308c30000fd31
001c107460f8fa2f
c01f0203801ffdb6
f83ff794f83f0451
803ff6c3f07f058a
c007ecc2800ffd99
ff1ff119e107f473
ffff055bfffffc68
1f8e01da1ffffeeb
7fe3f0671e83fb89
00f0feef7cf1027e
0000067200000ce6
f7030b7ae006fcae
fff1f0c5ff83f125
3fe0f2de7ff8fce8
1fe00fc31fc00572
3ec00e1f3fe0f2e4
3000053f3800fb27
fc00f4e87000ec81
fe000843fc00fe82
ffc0f18aff81066a
0780f3b37fc0f3ea
b7eb402d4d067aed
dd686468f3487814
c071f6660000f4aa
003c017dc07802a4
c0070123800f07e4
f03f1031f01fee53
c07f051af07ff624
800ffb59801ff483
ff87f00cc387ff8d
fff9078cfff7fd9f
3cc0f6ee3ff8067a
30700ef638400b89
00780a9b00700132
000602ce000c051f
c303f232c007f753
ffc00a28ef81003d
1fe0fb4e7ff0f5ba
0fc005220fc00cc2
3c00f64e1e00002b
7000f62f7800fd2f
c001064ff0000889
f801f42ae001ff12
ffe00e84fc01fd82
0780f06573e00de4
5cd4d8d4c2a74f80
2be1fc847d0667f5
c07f044fc07ff82f
803ff69e803ffb57
c0070043800ffc42
f83f02e1f807f41a
d1fffcdffa7ff5f4
83cff742817f0afe
8fc3047187c70383
0e4007890fc007b7
380001ac1c0007ff
6030f88470000c04
c03c0b1fc03811c5
c0eff7eec03f09b6
8183079ac1c7f4dd
efe00ec683810afd
1fe008d47fe0eed4
0600fff607e00193
780005fb04000544
f82ff786f804fc12
c003f8daf007fa89
e803ffb7e003f6e3
fbf1feaef801fe52
000000a9f7f8fe2e
874c60830c42aa7b
321c8171845184e3
c07f024fc07ff60f
803ff4fe807ffa27
e00ffbff800ffb92
fdbf1502e00ffb8f
fdfff65affff09ce
07eff3aa0bfff5ff
0fe1f46f0fe7fb3c
00000eda0ee0faba
7000fccc00001081
e03f015ff01c0416
e03ff056c03ff3cf
f1ff094af87f030c
03c7054c83ff1057
07e0ff5f03c0f946
0ff005cf0ff00163
0000fe1a03e0f29f
e00007f60000f351
f03ff4d4f80f0e0c
c00f00f9e01f0822
cc0707fbc00700bf
f9f3ef95f803f5b3
0000011ff3f9eeb5
bc20f3c54902e639
c09e545593b96561
e0fffa64e07ff22f
003ff22e80fffc6b
8007fc44800f025a
c0071465c007feb3
65fdf9afef3f093e
17fefcd67fff09b8
0ff0fc8b0ff00ae8
1000f39b1c20f9af
f01f085a5000035b
e31feeb7f03fff8e
ff1fff4bc71ff53c
ffffffcdffbffabe
1fff0619bffffabc
07e0f15c07e6f116
00f807ea07f0fdbf
0000fdbe0078f6e3
e007f9750000fcca
f03f0cace007f3c5
c0affa5de0ff0d53
8003ff7280070bff
f0fff616e007f66a
003c011ee079f336
b3bb74d07e69565c
2f998dd6a75112dd
c3ffed46c1ff005d
003f02fa807ff3f8
802f0a42807f136b
c38311978107fe79
8dd0eb3ec7130e41
07f0fe09fffe006f
0e3007bf0ff009b8
380cfb8f3c38f928
f81f0532fc0ff7b7
fb9fee77fcdfefde
fe87f777928f08ac
fffffdcfff9ffdeb
23fc0e7c7ffffe2d
04f0fd9b03fcf4d7
0078f33b007000ef
001cfb7c007cf6d1
c0070859000ef064
e07f02e1e01ffcef
807f0d13c0ffee37
000303e20007f51c
e97ffd4fc007f6f9
003c0595d77ffd8f
4ded38ccf0e6eac4
5e20aa61f7b65c27
9fffeaa4fffff96b
0f3fede2073f062b
dffff5e79ffff4dd
87f7ee6e97ff067e
1fe1f1d58f8b0b46
07f0f225fffa0c35
0e00045407000737
fc0e07497c08f718
fc1f04f2fc0f090f
f3cfec85fdfffa73
0700f92e03410538
5f40f8380f00f54f
1ff8f2ac5ff009db
0478069703f80d8d
307cfcc80878fcbb
803ff78e803e06a6
c00ff1c4c00f0c55
c67ffddec3bff89b
983ff124cc7ffa45
c10ff4a2103f0f9a
efffff68c79f0162
bfbffa2affffff78
3b945e31082a5000
bb43da01536167ea
3ffff326fffff84b
1fbeee49179cf998
fffffd09bfffff4f
1ff7fb7f3fff14e7
3ff0f90d1e00fae9
03f0fb7e7ff8f177
0200122501800743
fc07fcabfc000563
f803f587f803084f
f7efefaef123fb7a
0fa0f8be4fe5f373
ffb1f78abfa1f26f
bffc056ffff8fb9f
1c18f8e63ffc096c
f83f018f183e022e
c03f0596f03fefb6
c1ff02f7c03ff78e
873ff6fbc3ff0c2a
7c3f01e50c3ff40e
ffdf047fffff001a
9fdfef538787ffef
3f9cf0ed7fd9edc3
6e86943d6c352139
fb97fcd98687c0e1
23d80e8561f0fdc7
0080fea800c0f48e
7bf805cc2080fb69
00c0101763f8f700
21f00d010000f869
00f8fd23e3f801bd
020006830180eeb8
ec03fc1b04000a97
f90307eff803078f
fffff903fffb0947
1fc002e80fdcf3b3
3f80f48f1f80f80e
7ff8082b7fd0f658
00000bf83ffcf0ac
f83f0e13381ef4ce
f83fef86f83fffff
d3ff062df9ff06b8
0301fa0383ff0257
ff9f07ca0700037d
fffffefafffff936
1dc0f41d1fc318be
0080f7ee13c0f2ad
8004c455a487fd10
8d60f557db2045fa
42e0fb37c0e0fd97
000007bf0040f11c
406000a50040fe35
0000047100600105
4030f25700000f5b
00fc03fcc0f9f1af
00060b4600ec0913
c8010ee800000967
f38f0409f80703e9
aff30ac7ffff04d7
0fc0f2e30fe0049d
30000fc40c40efd6
6060f7d43000fc5d
0000ebc140000aae
f81ff9386006102d
fe3ff15cfe1fecd1
ffffff7fffff0caf
0180f6ff03ff0599
cf82fadb0380047a
7fe0f566fff3033d
386013943c600fa1
0000ecaa30401244
6f28ebff991726e8
b5bf5f856fbc480a
9fff0e55fffff0d6
0f3ef529073cf0e4
dffff9a99d77f90f
87fcf60f97fd034f
9c7ffd418ffefce1
907c03ac987ffcab
007ff49600fef625
80030db800000897
e7c7fe3ee007fd11
04e01009eff306d7
004008ff00e0f15c
00000eb40000f233
e070f7b4e02003df
8004f1bbc008f729
f00302d5c002ea91
ff07fb7efe03f8f8
fffff5f4ffff0465
03ec059f1ffc0e06
07c0fd3b03c00c4a
3e0006750f80f992
7878f5367c00f5e6
003c0974f37c0946
0d851452df90acfa
145c5fb69b686210
1fbf0c95bffff0c6
7fbf0c250f9d1431
ffffffd2bffff97f
1fff020fbfff0d79
1c3ffcb10f3ff51f
f87ffbeb7c3ffb26
807ff52d907ff7ad
80070ba80007f274
c7f7fd9fc3c7013f
0070056a8671101b
0020f0ec00700c99
c01e06c2000807cf
c6ff01d5c3fffcba
980f06bb8c3ffeca
f007ef6bf007fcbe
ff01f0f3c303f64e
fff907f2ffb1fdf9
11fc09153ffcfe5f
03c00b3a03e6f1f2
000000e50000f9de
f9feff9f78000665
87bfff8ff7fff6b6
5112d38a7c5d2713
49934ebb389203dc
37d807b27ff0fd61
0f8005880780feaa
7ffb030e3f80037d
07e0ff9c7ff8f861
3c00102a0e00fbeb
f87ffa9bfc3e0c6e
807ff3cdf1fff88d
81ff01d3803ff6f6
87f3fc8fc3fff44a
003803bf003108a3
f9bff179f83eee6a
c7ffff27fbfffdd9
863ff7c987fffee7
780ffff40c1f09f4
f387fb3ef80f053b
8f810ef6c3830c0d
fe70febdfe010b69
3bfc0e487df8fe2a
03e0f18203fc07a7
000001a60000f43d
f9ff0bb8f80000b5
079dffe8f7fffcef
ec9739b3dbad99b7
d5db45c871e3316d
03e00b6a7bf0fb56
0000ff3f03c008b7
7be0010500000a53
03c0f39273e0f831
0800093d0000f965
f9fff93bf80207af
83fff38dfbff0023
03ff066b03fff656
03f9047583fffa98
001cf91f02180e3a
f9fff2cbf81f1243
03ffefecfbfffd99
0201f18b03fff14b
f80ef42f000001ba
fbef0053f9fff6de
0201075583c700bb
78000b5200000705
fbfc099df9f8fd8f
03fc04e503fe0637
0806f14d000c0f86
fbf706e9f807f59e
000006d2f3fb0989
e067f514af48bf97
79d4f0ba5767d760
32bd63bc8906f4a6
e6c0f03286ca100f
0078000003f80000
0002000000000000
f0030000f0030000
c7f90000e3fb0000
07f8000007f80000
0000000000000000
fe030000fc030000
fc790000fe7b0000
01f8000018780000
07f8000003f80000
0008000003f80000
fc03000000000000
f0f90000fcfb0000
0000000000080000
e1030000c0030000
ff830000ef030000
fff90000fff30000
1ff800003ff80000
39fa00000c700000
0000000013f80000
0000000000780000
e003000000020000
7d2542a79811d317
21ac2dd9466040f7
003c004183ff0001
c8070031000c0011
fbff0011f80f0021
8fff0993ffff0041
0ffc00810ffc0021
0000002100000001
ff030041fe030001
fe7f0021fe030061
bbff0031fdff0011
07f8001183ff0061
000c002107fc0081
fc0300510004f532
fc7d073afe7b0071
00040001107c0001
c001000100020001
418002d2c0010031
77f00051ffc10021
0e0000810ff00061
7ffe00711c300031
003c0e75ffff0056
0004000100380031
e03f1022c03f05a2
1f214b2c951a60e0
ece51e86780f18ef
003c072503ff013f
fc0f03fd000e002a
ffff07d3ff9f0588
0ff9fb5ffffff9aa
0e78fde80ff8f99e
3906fab9180c070d
fc03ff61fe03028f
ff11fabeff01034e
ffff022fffffff51
11f8fe823ffff587
000cff2100fc0b88
e303ffa10006f422
fe3f05eaff33fd27
b87ff739fc3f073e
80670213f0fffded
818001e2800303e2
47e0f907c3e0fc78
0e00fd1807f0fb78
fffe03ad3e00070b
07bc0e15fffffed6
c01f02e4803ffff7
f07f0e32f83f04a2
dcadd2763ce77c72
ddbf35aa8f2aa2c9
001c0af7bfff00f4
f807fc0e00040c02
fff7057efdc7f8fa
07f0025f27f102ba
0618072d07f0fda9
7f8601af2c0cfb68
dc01026efe03fe71
fe00f5a4f8010322
fffff497ff81f474
00f8fcff7ffcfc5f
004cf3220078fcbd
8383f9670006ffff
ee19fdafc781f91e
f87ff6d9fc1ffa32
807f018af07f00e3
83e700ff01ef07c8
07f0f83787fbf8d8
000006cb00c0fa8f
e0f007340000fe42
001c0bd5e0f9fd4f
c01f0174801ffe77
f83ffa15f81f0382
3207d1c175d693f2
0044a227d0c6b0ff
1c0c08f83ffff514
f003f9531006012c
e1f101b6f0c3fd23
01f005ed01f0fbf9
0000fc0d0000fae8
ede7047d4004f878
0000ffdfe001036a
fc01f384ff83f68e
fe200229fc00fb8b
7efc09c57e38fe34
00feffeb7dfef592
80c70a4f80ef0423
0000fc170001f855
f83f08ca60000ad6
e3fffe93f9fffe64
87ff04df83ff00ff
0cf8f7bc06ff03a2
000003bb0060033f
c060f9870000f81b
0020fd61c07801a5
c0070174800f0675
e01f0d02e00702ef
ed10716c1aab3ce2
bfb9b8f8c383a41d
3c080c743e78068d
f8070d9238060703
c0f90147f073f3d2
00f802bf00f8f96b
0000f6e80078f898
c063f7cf8000046f
0000fddfc001fdbf
ff03f2e3ff07f573
ff110fe57f01059b
fe7cf662ff580865
107f03333c7e027f
00ff0d1800ff0a8f
0000faa70001f735
ec1ffdcfc000fb02
fffffef6ffff01f6
07ff02d207ff0132
0038f60400780462
603efb4f003cf965
c07f035fc07ffd0f
803ffc0f807ffd88
80070005800ffd23
c21f11d6c0070174
bc1cfd14f3b332a9
e311b3881b47fd8c
7c00034f3e000273
fc2ffe18fc0e031b
f9fff99bfcff08e6
01fe0c4881ff010a
007e055d00fefcfa
803b03938037f76f
80060a38c00f09f8
ef81046bc603f87f
ff8309deff800ea5
fe310639ff010383
ffff076a7d790739
047f0c58327e0a1f
000ffac2007f01d9
e797f88c8007feec
fffffaa8fffffe0a
00f8fd951ffc04db
0018fb9f003002af
ffbf095cf83f01c5
fffff84affff04b4
9fbfee489fbf08ac
fffffd08bfffff4e
9ffffb7ebfff14e6
128ac3812914c8b2
57b303fa86eede72
7c00fee32000ff76
fc1f002ffc070947
f9fff85afc3ffcbf
07fff8ad73ff016d
07ff023507ff03e5
803f0293003f02a3
c2c7f62fc1ef0bb8
80810ff580030a45
6c8011e4f6c00b27
7000058500000ae7
ffff08acf11803eb
0c3f0a6bee7f019f
f1cf02edb87f09e2
8783fd628387019a
7ff9f8aacff3039d
1078024738f8fe9a
001e0654001cf837
f01f0565c01f0055
63fff377f1ff01fe
009ff89f23dffd6c
7bff026a209ffdb5
00c7101663fff700
df60b5e003a1ced4
f675787e6bd81ef6
e000049900000842
fc03fca5fc03030d
fbff004df913f67d
0ffe0b06f7ff07fe
0ffef1340ffef164
1e3f06791f3f0869
fcfff073fcfff333
0001118600030f54
40400a07e06109cb
00000b87000001e7
fefb082ce000057f
00180908d818f657
f7ff053bf13f021d
0783fca2efeffdac
7c30fe3d0e01fddf
717c05bc7878fe73
8007febb000ef637
f003fe61c807ff95
c0e0fd96c041053b
000007be0060f11b
406000a40040fe34
0000047000600104
e561be0eeea06857
42c918e69dbf6b53
8000029680070239
fc0301e7fc03fc4f
ffff066efd83f86b
0ff8f9dfffff04fc
0ff80e520ff8f073
3f1efb1f3f0cfb0f
ff7fff55ff7f062d
047f0c90000c084e
80290987c03312a2
d18f04ead00f0385
ee73fb0fe7f7064c
200004b6a80008b8
f3fffc1cf99f06bc
0000013ee7ff0b04
6800ff490000ff7a
f3fe0974f83c0317
840ffcbbee3f05fd
f93ff5aefc2f043c
d7ffef35fffffcec
073cf528877cf0e3
dbfff9788077087c
87fcf60e83f9034e
562e882579e65626
0d1f167a487cb826
8007004f800f059f
fe03f7cbec030027
ffff11baffc705de
07f002ea3ff00ac5
0300036903c00d22
7f00f3272700026f
ffbb05abffb0fe0b
ff3ff202ffbf0992
fc7f0285fe3ff98f
b3cf04ccfddf015a
060310c683070a56
fe0ffa5d5c0d09b5
fbf3fa6cffd7023b
0000fd7a03f8f69b
c8000b580000efb2
fbff00bffcdf08da
0004fff6821ffafb
ffffffe4ff1f03ae
bffff647fffffa9c
1fbff43a1fbf034c
fffffdbabffffeff
1fff020ebfff0d78
aff7f6d56c66bf17
4bceb7dfc524c220
8207075c838ffbef
ff03025e8e03f899
fff3fd16ffc3042f
07e00ca23ff0035a
0200007f01c001b7
ee00fd3b0000fdcf
7fd80927fd900cd5
1e1a0d267f9c0943
7e0f01b57e0ff8ef
fffffbcfffffffda
0f00fc131ff3fc0a
ff07043cbf0cf2f2
ffff08b4fffffafb
0f7c001b1ff8ff86
9c07f7a70c06fb62
fcf3f965feff01ea
000006991009f8fb
f9c30b32f803fbb1
23f80a36f3f3f8ec
0f80058707d8fa79
7ffffc6a3c97fe5f
20700ca877fd0e78
e6ff9322f13bbc84
961b7f03ef031eeb
030702d983ff03be
fe03016d0603059d
fff1f172ffc1fc06
03f8079a3ff00063
07cc0a1f07f8042f
9e0006df0500063e
ffc0069bfdc00637
0000fcd737c000e9
fd00fdef3c000215
fffffa8ffffb01ec
1f80fb233fccfa93
ff83f7fe3f00054f
fffd03a4fff1f732
1f9cfeeb3ffcfe26
7c07fa481e06fea2
fc7b03edfe330b38
10040669784cfc78
c001026d8002083b
42e0fce8c1e0fe18
0000035f0040f72d
0000007600000a52
40200352002000a6
3a785e98d60c40fd
69c9ad7e83f09688
0084072a01ff00d8
4001fb2800000945
f9f00627fc01fc5d
07f8027f73f8ff0a
0fee026907fc081f
1b03047f1d84045f
ffe307533581fade
000006d73440fc87
f00108a200000797
ffe00066ffc1022f
0f80fabf0fc0f274
7f80008f3f80f89f
7ff00324ffc0fb3f
3f80f4e73ff0fd96
7c0201ce3c00f90c
fe39fc69fe0309b8
fc27025efc2f086b
fffffd5ff827fa71
877c0ba6dffff587
0020020f0020f52d
c1fbfb6a80200a74
87dcfb8fc3f8f771
1c2c09bac619b24a
38bbe641e7ea91de
006c016a81fff6b5
0000fd7f0000f443
f9f1f092f8010465
07fc018ff3f8f686
0e6801e907f0f899
3a00016f0c000a58
ce7bfa9f700005ab
0804072774280055
f003055f70020657
c3e00124f3e30328
0780f80f07c0f97f
7f80f88f0f80fd39
7fc0f8437fc0f803
3e00f65c3f80f467
7800ff7e7c00f74c
fc0108fbfc01f306
fc1f0154fc1f070b
fffffbdaffff0072
07ff0946bffff547
bfbf08c607bcf435
ffffffb3bfbffc3f
07ff00bfffff089a
c3cfd65789503503
19982c444251397e
83ff027383fffbcf
80070325020e08e9
f9fff786f80302af
03f8026ff3fffdbf
000008b803e009f6
fbee01c20000efe2
8a3af8dff1c0fc2d
f80e03670018f793
fbe702c8f80ffb44
83f1ffa3f3f308be
03c0f90f03e00bb2
0800fc440000fb1a
7bc0fba671c0f823
0800f6860000f082
f802f7ff7800fdee
f801080bf803feef
f803fac0f801fc07
fbf3fabaf80706e4
03d80e8403f9fdc6
081ef61a0000f29d
7bff012f001f0914
03f8005d73ff08da
39fa00000c700000
0000000013f80000
0000000000780000
e003000000020000
c0030000c0030000
fe030000e0030000
f80b0000fc030000
e0fb0000f0710000
0008000000780000
e003000000000000
fffb0000fff30000
0ef800001ff80000
380200000c000000
f0730000f0030000
03780000e1fb0000
0102000000000000
dffb0000c7830000
1f800000df890000
fff90000fffb0000
3c0000003e780000
f803000038020000
ff030000f8030000
e3b1fd72beb57160
d73588e66d54b274
7ffe00711c300031
003c0e75ffff0056
0004000100380031
e03f1022c03f05a2
c0070081c00f064b
e0030061c007ffaf
f80f0071e0010178
f17f0061f07f0041
000c0011817d01a2
cf87f7a800060031
fffb0011fff70061
0e0800610ff80001
7c0600510c000001
ffff00c9fc070011
97ff0031ffff0183
8fbf002107bc0031
ffff0001ffff0011
1f8000411fc0fd1d
7f80fdde3f800041
7e0c00317f000834
ff070041fe070061
ffbf0011ff870041
6b30daa7e91cb098
8808885fa0f952af
fffe03ad3e00070b
07bc0e15fffffed6
c01f02e4803ffff7
f07f0e32f83f04a2
800ffddff07f065b
c003f2338007fd4f
f01f074ec001fee8
fffffe55f93f054c
87bf058ccfff00f2
bfc7f7788f8f048f
1ff1f7b3ffe3f5f8
0000065306f0f88a
fc0ff3d20000f9ac
ffff0208ff1ffccd
3fff00a3fffffe99
1fce0e141fdc04a3
3fe0033f1fc3ff88
1e00faed1fc0034c
7e00f9933e000565
7e0007347e00fcbe
ff87ff1fff06f5b4
ff83ff61ff87053f
92f6ff32e3be784d
27fe41dc3d35caac
e0f007340000fe42
001c0bd5e0f9fd4f
c01f0174801ffe77
f83ffa15f81f0382
c07f04cbf07f045b
800ffeea803ff894
f70ff6bac007f0d3
ffff02acfffffe49
1fce00fb9ffffebc
1fc3f4581f86fcba
10f007fc7ef1f4e8
000008370070ffbf
e003fe1f00000473
ffc3f5a6ff03067b
3ff8fe69fff1f5d6
1fc004231fe0f9cf
3fe0f6951fe00b14
3800fd683ec005bf
f000f1023000031f
fc00fee3f800f889
ff81036bfc0006f4
7f80f89bffc1f70b
cf5df272380fb830
05fdd58baad29053
c060f9870000f81b
0020fd61c07801a5
c0070174800f0675
e01f0d02e00702ef
e0ff039be07ff805
800ffc2a803ff844
ef87f7adc18fff3e
fff303ddfff7febf
3fe0fb1f3ff8031b
30600a273c40072a
00780123207009b7
000c01bf003805bc
c103f9b4c00702af
ef81004ec78107ee
7fe0fa0bffe007a9
0fc009431fe0fe3f
1e00001c0f8003b3
7800fecf3c00fc1f
f00004aa7000fb0f
e001ff83c001036f
f801fde3f801f99b
7800017afc000494
822a61253b1de08a
d3fce6663276f2cb
c07f035fc07ffd0f
803ffc0f807ffd88
80070005800ffd23
c21f11d6c0070174
dcfffafbce7ff855
010ffb9ab9ff07ff
c7c3036287cf02a4
0fc004aa0fc10578
3800016d1c0003ff
7020fa4570000825
c03c0ca66038fab5
c07f06b7e03e063f
81c7fa4e80effc4f
8781058e818303eb
7fe0f3c56fe00a27
07e000d41fe00605
0c00039506000047
f80cfd237c00031c
f007fd0af82ffb07
e003f914c007022f
f803fe33f803f924
f8200454f801fcb3
4cc12f65d1fe05a0
7f33db87154dd4a7
fffff84affff04b4
9fbfee489fbf08ac
fffffd08bfffff4e
9ffffb7ebfff14e6
bc3ff91b9e1ff725
33eff83bfbff08c9
8fe3f94f07e7fd6d
0000098b0fe0fceb
7000fe3d00000cd2
f03e00cff01002a7
c03ffa4fc01f015f
f97f020df83ff547
83ff0a28d1ff053b
07c0fbd703c302ad
0ff000e407e0006f
02e0f9df0ff001ff
0000f6020000ffab
f80f075df0000557
e01f05f3f03ff8a5
c007ffffc00f00da
fc07f7c4cc07044c
f01ff4dbf803fd73
1007b13251c68d51
9a6c2756fc382188
63fff377f1ff01fe
009ff89f23dffd6c
7bff026a209ffdb5
00c7101663fff700
20110d000001f868
f3fffd17fbff0779
03f0fe2c03f20879
0000f9ac0360f7bf
fc0e0573000006fb
fc3f0297fc3f007f
dc1ff7fdf81fff8f
ffff004ffd3fffdc
8ffffbedffff006e
07e2f5c707ff044a
0ff0fe3f07e0f7fd
0078f9d400f804db
0000fd3b0000ff4f
f007f7a6e003fbb6
e0ff0974f03f063d
8007058fc0affd3e
f003f6b4c003f8db
e003fc88f007f684
c937abab5366c8ba
d8d2b918a0d4721a
c0e0fd96c041053b
000007be0060f11b
406000a40040fe34
0000047000600104
4000f2560000007a
f3fd0559ffffff4f
07f0053903e00749
080cfdbf06b8fc9c
fc0f0493d80efa68
ffdff438fc1ff58f
a607059df30ff308
fffffbffff87fa08
1ffef9edfffffddf
1ff8f7f81ffc02aa
0070008f04f0feac
007cf8d20078f9cc
8007f5f5000cfdad
e01ffe2fe007047a
c0fff558e07f0242
0007fafd807f0944
c003f95a000302a3
f83ff7c7e03ffd8f
9dce6c5313c9e498
f8b4a9c659e22486
d7ffef35fffffcec
073cf528877cf0e3
dbfff9788077087c
87fcf60e83f9034e
8d07ef8f860e08b7
fffdfdbffffb0886
0ffc050907f8fcfa
1c0cf97f1ffcfa9c
f003faa81006f4fc
f003f9cdf003fe8b
470303e9f107f066
ffe3fc6bffc3f8b8
1ff806bc1ff0079c
3ef80a0e3ff8f8bd
1878fdbc1c700458
803e04a7007cfd29
c00f07b6801ffc0f
e13ffb7cc00ff605
cc7ffc26c67fff2f
002f097b887ff495
c30ffcca8007f86d
ffbfffb9efbfffc9
4101b604f0bff0a8
6bb77cc3673ec563
bffff647fffffa9c
1fbff43a1fbf034c
fffffdbabffffeff
1fff020ebfff0d78
1187f354180f0d66
effdfc7ffffb07e6
0ff8036907fcf426
3c00f8591e2001f5
fc03f8e87c0704da
fde3faf4f803fc8b
93800389fbc1eff6
ffe1f9cf87c0fadf
0bc005ec05c0f949
263807ae37f0f63d
783e021f2c38fa27
f03ff567f03f01bf
c01ffaefc03f0357
c3ff05abc1ff0228
8c3ff9ef873ffaec
f9bf00ab3c3f0126
878fff9ff39f026f
ff9ffed98f87f204
a0dd520f2c87be45
0e0e4c4fc1b7cecd
23f80a36f3f3f8ec
0f80058707d8fa79
7ffffc6a3c97fe5f
20700ca877fd0e78
01800b020000fbda
47f8fc1fc7f301ce
0700020807e0f356
7c0002d40e0000c5
fc0fffdffc06fbcc
f9fff9d4f80ff738
27c3f684f3eff44f
0fe0fadf07e0fa8f
00c0fad50000fffe
0000f1d20080084f
f81efc79000006f9
f83fff1ff83f0a04
f1ff0489f83ff477
83ff0128c3ff03de
071001de0711fbb4
fffffb57ff1f047b
1fc70afffffffeab
1f80f8ae1fc1f9ee
42891f50d263a40b
d446190ccff40ec8
42e0fce8c1e0fe18
0000035f0040f72d
0000007600000a52
40200352002000a6
eff6f91e43ecfdd2
00f8fd448df2eb3d
000007c700e006c4
e0000ab9000006f8
e103027fe003fe52
ef030818e70302ff
5ee802befffff9b4
18f8f3471cf00159
00fe0326006001b9
0000066f80f8fa4a
e00f0b0e0000ef92
fc1ff092f81ffbd9
ffff077ffe3ff82d
03ff034afbfffeef
0380028b0180fc5f
ffff014eef82fd6c
3ee00c12fffffa27
30000c8538400cb5
4f4ad04f3fe7e1f6
85e2390ac96f3462
877c0ba6dffff587
0020020f0020f52d
c1fbfb6a80200a74
87dcfb8fc3f8f771
8e7ffe0287fefda2
0078017d1cfbfdfc
0000f1390078fc54
8000053800000588
c183fecfc003fd42
cff70218c78701ca
bc78f47bfefff914
2038f5443070057f
43fe027601fcfefb
000f05dc80ff008b
c003ef620007f5dc
fe07fb89f00701c6
ffff0326ff1ff042
13fc0816fffff825
038007eb03c8036f
0fc0fb030780fd9c
3c00f9477e000506
70200d357820f767
b7d5e2e5e12115d0
d8438aa4339ee52e
07ff0946bffff547
bfbf08c607bcf435
ffffffb3bfbffc3f
07ff00bfffff089a
0e31fae807f7fb7e
f87efe2c3c78f90c
803ffa6e007effad
c03f0919803ffb37
c3ffff2ffbfff9bb
0000044b83c3fd8f
400008aa0000032b
f1ff00a87030f63d
87fffe6bc3ff00b8
000f009507ff0186
f007feaf0007f58c
f40300b6f807f59c
fff1ff0afe0107ea
37fcffaffffd05e3
03e4f4e303fc06e8
0600fd0f07c0069b
7c0004360c000076
f83ff6f7f83cff8f
182a7e2aec15b307
27bcaae33041d3a4
03d80e8403f9fdc6
081ef61a0000f29d
7bff012f001f0914
03f8005d73ff08da
0000046c0200fbb6
f83ffc0c7838078f
83fffb8efbff00d4
89ff0194801ff967
83fffe8ffbfff8ab
0020023f03e3fd4f
f818f5ab080001cf
fbfffefaf9fff6fa
03fffeb883fff81c
001c0785023cfa7a
f807029c780fffc5
f003ff76fa07f4dc
f801085af801f8c9
73fc068efbf8005f
03fc05b803fc04f8
0200f98e03e0f4f3
f8000066000000a7
f83ffebff81f0899
44ccf67f8c549fc6
23922ab27fcae1f0
