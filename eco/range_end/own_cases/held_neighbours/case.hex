00000003
00000001
000025d4
00001680
00002580
ffffffff
