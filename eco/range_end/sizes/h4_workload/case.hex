00000004
00000001
00000f3f
00000900
00000f00
ffffffff
