00000003
00000001
00001454
00000c00
00001400
ffffffff
