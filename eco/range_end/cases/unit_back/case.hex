00000003
0000063c
0000000a
