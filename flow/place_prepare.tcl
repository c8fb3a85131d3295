source $::env(BLOCK_FLOW)/scan_stitch.tcl
source $::env(BLOCK_FLOW)/gate_clone.tcl
