set out [lindex $argv 0]
set sdc [lindex $argv 1]
set sources [lrange $argv 2 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out

# slow corner in LVT and SLVT, with the SRAM views last because the first library sets the units
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeram7_64x28.lib
set_thread_count 4

# flops must have a scan twin, since the layout swaps every DFFHQN for an SDFH.
# DFFHQx4 and the set/reset flop have none, and the scan flops come in later.
# Flops stay LVT, because an SLVT clock-to-output eats the SRAM input hold margin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* DFFASRHQN* DFF*_ASAP7_75t_SL ICG*}
unset_dont_use ICGx1_ASAP7_75t_L

# registers stay as written, equal and constant ones too, so that sign-off can
# pair every flop of the RTL with one of the netlist
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 4 -not_behind_gates

read_rtl -top garwolin_bmt {*}$sources

# both tie cells of every revision bit stay, so that a metal change can
# re-join a bit to the other one
set_dont_touch [get_cells -hierarchical *u_revision]
read_sdc -read_dir /opt/signoff $sdc

# port budgets count from the mean register clock arrival, so the clocks are
# taken as ideal. Left to its tree estimate, synthesis would credit every input
# with the depth of the clock tree
set_clock_latency 0 [get_clocks {clk ring_clk}]

synthesize -stages $out/hints
write_hints $out/hints
write_netlist $out/garwolin_bmt.v

# reports
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_self_check > $out/self_check.txt

# inferred clock gates have their test enable tied low, so the scan swap must
# connect it to scan_en
set inferred [open $out/inferred_gates.txt w]
foreach cell [get_cells -quiet clockgate*] {
  puts $inferred [get_full_name $cell]
}
close $inferred

# vt mix, against the limit of 35% SLVT cells
set slvt 0
set logic 0
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
    incr logic
  } elseif {[string match *_ASAP7_75t_L $name]} {
    incr logic
  }
}
set share [expr {100.0 * $slvt / $logic}]
set summary [open $out/vt.txt w]
puts $summary [format "slvt_cells %d\nkit_cells %d\nslvt_pct %.1f" $slvt $logic $share]
close $summary
puts [format "SLVT share %.1f%% (%d of %d cells)" $share $slvt $logic]
if {$share > 35.0} {
  error "SLVT share of [format %.1f $share]% is over the 35% limit"
}
