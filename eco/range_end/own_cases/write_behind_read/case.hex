00000003
00000001
000007aa
00000480
00000780
ffffffff
