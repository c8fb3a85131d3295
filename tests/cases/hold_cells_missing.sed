# hold cells whose names end in 0 have no rows in the functional path table
/^hold[0-9]*0\t/d
