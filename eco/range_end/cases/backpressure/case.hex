00000003
00000001
00001bc7
00001020
00001ae0
ffffffff
