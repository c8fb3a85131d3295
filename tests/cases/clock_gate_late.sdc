# the functional constraints with the late delay of the clock gate that
# launches the precompute unit's worst setup path tripled, which the clock
# report must show as lost skew and as a wider spread of the gated trees
source constraints/func.sdc

set_timing_derate -cell_delay -late 3.0 [get_cells u_update.u_pre.u_gate_1.u_icg]
