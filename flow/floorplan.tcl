source $::env(FLOORPLAN_FILE)
source $::env(BLOCK_FLOW)/scan_swap.tcl

# regions name the flops as rebuilt by the swap
source [file join [file dirname $::env(FLOORPLAN_FILE)] regions.tcl]
