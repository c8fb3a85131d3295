# the functional constraints with every SRAM clock pin 30 ps behind the
# registers, for a run with ideal clocks, which the clock report must refuse at
# the fast corner
source constraints/func.sdc

set_clock_latency 30 [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "lib_pin_name == clk"]
