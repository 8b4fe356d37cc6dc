00000003
00000001
00001329
00000b40
000012c0
ffffffff
