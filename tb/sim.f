rtl/bmt_pkg.sv
rtl/bmt_sync.sv
rtl/bmt_reset_sync.sv
rtl/bmt_clock_gate.sv
rtl/bmt_revision.sv
rtl/bmt_sram_64x256.sv
rtl/bmt_sram_64x28.sv
rtl/bmt_dlbus.sv
rtl/bmt_srs_capture.sv
rtl/bmt_chan_est.sv
rtl/bmt_cov.sv
rtl/bmt_ltu.sv
rtl/bmt_metric_pre.sv
rtl/bmt_metric_lane.sv
rtl/bmt_search.sv
rtl/bmt_tracker.sv
rtl/bmt_record.sv
rtl/bmt_sched.sv
rtl/bmt_update.sv
rtl/bmt_regs.sv
rtl/bmt_ring_cdc.sv
rtl/bmt_ring_node.sv
rtl/garwolin_bmt.sv
macros/fakeram7_64x256.sv
macros/fakeram7_64x28.sv
tb/models/ICGx1_ASAP7_75t_L.v
tb/models/TIEHIx1_ASAP7_75t_L.v
tb/models/TIELOx1_ASAP7_75t_L.v
tb/garwolin_bmt_tb.sv
