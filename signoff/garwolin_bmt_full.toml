include = ["signoff/garwolin_bmt.limits.toml", "signoff/garwolin_bmt.common.toml"]
name = "garwolin_bmt-full"
design = "build/eco/full/design.json"

[files]
synth = "build/eco/full/tree/build/synth/garwolin_bmt.v"
def = "build/pnr/results/asap7/garwolin_bmt/eco_full/6_final.def"
gds = "build/pnr/results/asap7/garwolin_bmt/eco_full/6_final.gds"

[frozen]
start = "build/pnr/results/asap7/garwolin_bmt/base/6_final.def"
keep = ["base_layers", "pins", "outline"]
reason = "STATUS.FULL and revision 0x03 are made in metal alone, from spare cells and a tie cell of the main layout"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
