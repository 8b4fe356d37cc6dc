00000003
00000002
000003d5
00000240
000003c0
00000195
000007aa
00000480
00000780
ffffffff
