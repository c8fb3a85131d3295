# Upsizes every DFFHQNx1 of the synthesized netlist to DFFHQNx3, about 500 um2
# more with the scan swap. The floorplan generator must stop, since the
# netlist no longer fits the frozen outline.
s/\<DFFHQNx1_ASAP7_75t_L\>/DFFHQNx3_ASAP7_75t_L/
