0000053f
00000824
000000c8
