include = ["signoff/garwolin_bmt.limits.toml", "signoff/garwolin_bmt.common.toml"]
design = "design.json"

[files]
synth = "build/synth/garwolin_bmt.v"
def = "build/pnr/results/asap7/garwolin_bmt/base/6_final.def"
gds = "build/pnr/results/asap7/garwolin_bmt/base/6_final.gds"

[power]
workload = "test=workload"

# release 3.0 is closed at 1.25 GHz, so the functional clock's period is held
# to 800 ps; a block closed there meets the 1.125 GHz chip's 888.888 ps too
[[goal]]
figure = "period_ns"
max = 0.8
