# one cell moved along its row
0,/ PLACED ( /s/ PLACED ( \([0-9]*\) / PLACED ( \11 /
