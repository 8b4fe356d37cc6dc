00000003
00000001
00000f2a
00000900
00000f00
ffffffff
