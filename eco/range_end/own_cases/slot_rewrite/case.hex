00000003
00000001
000008ff
00000540
000008c0
ffffffff
