# the outline one placement row (0.27 um) taller than release 1.0's
s/^  SIZE 132\.678 BY 185\.76 ;$/  SIZE 132.678 BY 186.03 ;/
