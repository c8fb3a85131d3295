include = ["signoff/garwolin_bmt.limits.toml", "signoff/garwolin_bmt.common.toml"]
design = "design.json"

[files]
synth = "build/synth/garwolin_bmt.v"
def = "build/pnr/results/asap7/garwolin_bmt/base/6_final.def"
gds = "build/pnr/results/asap7/garwolin_bmt/base/6_final.gds"

[power]
workload = "test=workload"
