00000003
00000005
000007aa
00000480
00000000
0000076a
000007aa
00000480
00000000
0000076a
000007aa
00000480
00000000
0000076a
000007aa
00000480
00000000
0000076a
00001efc
00001200
00001e00
ffffffff
