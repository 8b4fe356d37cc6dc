00000003
00000001
00001e69
00001200
00001e00
ffffffff
