# Turns the middle SRAM of the east column by 180 degrees, so that its pins face
# the die edge. The floorplan check must reject a placed DEF edited this way.
s/^\(    - u_update\.u_ram_r1\.u_mem fakeram7_64x256 + FIXED ( [0-9]* [0-9]* )\) N ;$/\1 S ;/
