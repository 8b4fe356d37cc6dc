00000003
00000001
00000b7f
000006c0
00000b40
ffffffff
