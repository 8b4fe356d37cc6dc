000008c00000007a
0000000082f00008
000000008af00009
0000000092f0000a
00000000a1700004
00000000a9700005
00000000b1700006
00000000b9700007
0000000102f00008
000000010af00009
0000000112f0000a
0000000121700004
0000000129700005
0000000131700006
0000000139700007
0000002802f00008
000000280af00009
0000002812f0000a
000000289af0000b
0000002829700005
0000002831700006
0000002839700007
0000002902f00008
000000290af00009
0000002912f0000a
000000291af0000b
0000002929700005
0000002931700006
0000002939700007
0000005002f00008
000000500af00009
0000005012f0000a
000000501af0000b
00000050a2f0000c
0000005031700006
0000005039700007
0000005102f00008
000000510af00009
0000005112f0000a
000000511af0000b
0000005122f0000c
0000005131700006
0000005139700007
0000007802f00008
000000780af00009
0000007812f0000a
000000781af0000b
0000007822f0000c
00000078aaf0000d
0000007839700007
0000007902f00008
000000790af00009
0000007912f0000a
000000791af0000b
0000007922f0000c
000000792af0000d
0000007939700007
000000a002f00008
000000a00af00009
000000a012f0000a
000000a01af0000b
000000a022f0000c
000000a02af0000d
000000a0b2f0000e
000000a102f00008
000000a10af00009
000000a112f0000a
000000a11af0000b
000000a122f0000c
000000a12af0000d
000000a132f0000e
000000c80af00009
000000c812f0000a
000000c81af0000b
000000c822f0000c
000000c82af0000d
000000c832f0000e
000000c8baf0000f
000000c90af00009
000000c912f0000a
000000c91af0000b
000000c922f0000c
000000c92af0000d
000000c932f0000e
000000c93af0000f
000000f012f0000a
000000f01af0000b
000000f022f0000c
000000f02af0000d
000000f032f0000e
000000f03af0000f
000000f112f0000a
000000f11af0000b
000000f122f0000c
000000f12af0000d
000000f132f0000e
000000f13af0000f
000001181af0000b
0000011822f0000c
000001182af0000d
0000011832f0000e
000001183af0000f
000001191af0000b
0000011922f0000c
000001192af0000d
0000011932f0000e
000001193af0000f
0000014022f0000c
000001402af0000d
0000014032f0000e
000001403af0000f
0000014122f0000c
000001412af0000d
0000014132f0000e
000001413af0000f
00000780a2f00034
00000780aaf00035
00000780b2f00036
00000780baf00037
0000078122f00034
000007812af00035
0000078132f00036
000007813af00037
