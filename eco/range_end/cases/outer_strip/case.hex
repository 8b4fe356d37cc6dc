00000003
00000001
00005a3f
00003600
00005a00
ffffffff
