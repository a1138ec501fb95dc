00000900
00000930
00000480
0000bf68
ffffffff
00000000
00000000
000000c0
