00000003
00000001
00000f54
00000900
00000f00
ffffffff
