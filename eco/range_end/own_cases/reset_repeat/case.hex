00000003
00000002
00000155
000000c0
00000140
00000135
00000155
000000c0
00000140
ffffffff
