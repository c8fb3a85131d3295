# the functional constraints with every setup path from a register of clk
# cut, which leaves the clock report no path to take the skew from
source constraints/func.sdc

set_false_path -setup -from [all_registers -clock clk -edge_triggered -clock_pins]
