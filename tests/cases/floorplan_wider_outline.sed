# Widens the die of a floorplan DEF by one site, which keeps the edge ratio
# and the utilization inside their tolerances. The floorplan check must reject
# it, since the outline is frozen.
s/^DIEAREA ( 0 0 ) ( 132678 185760 ) ;$/DIEAREA ( 0 0 ) ( 132732 185760 ) ;/
