00000003
00000001
00001e3f
00001200
00001e00
ffffffff
