export DESIGN_NAME = garwolin_bmt
export PLATFORM = asap7

BLOCK_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
BLOCK_ROOT := $(patsubst %/,%,$(dir $(BLOCK_FLOW)))
export BLOCK_FLOW
ASAP7 = $(FLOW_HOME)/platforms/asap7

# The flow drops SDC_FILE after synthesis, and the scan swap reads it again.
export SDC_FILE ?= $(BLOCK_ROOT)/constraints/flow.sdc
export BLOCK_SDC = $(SDC_FILE)

# libraries
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export CORNERS = slow fast
SRAM_MASTERS = fakeram7_64x256 fakeram7_64x28
export ADDITIONAL_LEFS = $(foreach sram,$(SRAM_MASTERS),$(ASAP7)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAM_MASTERS),$(ASAP7)/lib/NLDM/$(sram).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Every flop must keep a scan twin, so DFFHQx4 stays out, while SDFH may be resized.
# RVT cells come in only at the leakage recovery after routing, so repairs
# before it keep to LVT and SLVT. The platform assigns this list after the
# design config, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICG* *_ASAP7_75t_R

# floorplan, on the outline frozen at RTL freeze
export DIE_AREA = 0 0 132.678 185.760
export CORE_AREA = 0 0 132.678 185.760
export PRE_FLOORPLAN_TCL = $(BLOCK_FLOW)/revision_ties.tcl
export FLOORPLAN_FILE = $(WORK_HOME)/floorplan/floorplan.tcl
export POST_FLOORPLAN_TCL = $(BLOCK_FLOW)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PDN_TCL = $(BLOCK_FLOW)/pdn.tcl
export POST_PDN_TCL = $(BLOCK_FLOW)/supply_pins.tcl

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(BLOCK_FLOW)/scan_stitch.tcl
export PLACE_DENSITY_LB_ADDON = 0.20
# A density cap in percent over PLACE_CAP_BOX during global placement
# (flow/place_cap.tcl). The box over the lanes' high-order slices cut the
# global route overflow from 7 to 3 gcell edges, but its placement took the
# clock network 0.47 mW up and the block over the power bound, so no box is
# set (run r38).
export PRE_GLOBAL_PLACE_TCL = $(BLOCK_FLOW)/place_cap.tcl
export POST_GLOBAL_PLACE_TCL = $(BLOCK_FLOW)/place_cap_end.tcl
export PLACE_CAP_BOX ?=
export PLACE_CAP_DENSITY ?= 45
export GPL_TIMING_DRIVEN = 1

# Spare groups for metal-only changes, placed at the end of detailed placement
# on a grid whose pitch keeps every row site within SPARE_REACH um of a group,
# and staggered to twice the density over the units named.
export POST_DETAIL_PLACE_TCL ?= $(BLOCK_FLOW)/spares.tcl
export SPARE_PITCH = 22
export SPARE_REACH = 15
export SPARE_DENSE_UNITS = u_regs u_update.u_sched u_update.u_record

# clock tree
export PRE_CTS_TCL = $(BLOCK_FLOW)/cts_detach.tcl
export POST_CTS_TCL = $(BLOCK_FLOW)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# lead of each SRAM clock over the earliest register on its inputs at FF, in
# ps, against the plan's 45 at sign-off
export SRAM_CLOCK_LEAD = 50
# The tree builder holds the skew of the whole tree to 10 ps, against its own
# choice of about 20 ps, which also holds each gated tree within 7 ps of the
# gated mean at FF (run r36).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 10
# Every clock gate of at least GATE_COPY_MIN registers is copied, so that each
# copy drives at most GATE_COPY_SIZE registers within GATE_COPY_SPAN um and
# stands at them, and the registers of neighbouring stages in one region hang
# on the same upper tree. Copies of 120 registers in 60 um keep one or two
# buffer levels below each copy, and their 80 copies cost about 0.42 mW at
# the workload, where copies of 20 registers of six gates cost 0.70 mW (r36).
export GATE_CLUSTER_SIZE = 20
export GATE_CLUSTER_SPAN = 30
export GATE_CLONE_CELL = ICGx4_ASAP7_75t_L
export GATE_COPY_MIN ?= 100
export GATE_COPY_SIZE ?= 120
export GATE_COPY_SPAN ?= 60
export GATE_COPY_GATES ?=
export GATE_COPY_SMALL ?=
export GATE_COPY_TILE ?=
export GATE_COPY_TILE_MIN ?= 10
# The capture-gate delay step of release 3.0 (flow/clock_skew.tcl) is off:
# with delays in front of both gates of a path it added unshared delay to
# both sides (r34). CLOCK_SKEW_GATES names gates to delay by one buffer at the
# tree, and CLOCK_SKEW_ROUNDS bounds the step that delays the worst path's
# capture gate while it is launched more than CLOCK_SKEW_LIMIT ps late.
export CLOCK_SKEW_GATES ?=
export CLOCK_SKEW_ROUNDS = 0
export CLOCK_SKEW_WINDOW = 0
export CLOCK_SKEW_LIMIT = 0
export CLOCK_SKEW_RESERVE = 15
export CLOCK_SKEW_CELL = BUFx2_ASAP7_75t_L
export PORT_REGISTER_INPUTS = ^(srs_|dlbus_in|beam_)
# Port register leads over the mean register at FF, in ps. The bus's setup
# between stages has over 400 ps to spare, so its leads are set for hold: the
# middle stage is never behind the first (flow/cts_repair.tcl), and the last
# one leads by as much as hold at the outputs allows with margin.
export PORT_CLOCK_LEADS = first 34 middle 34 last 15
# Hold is repaired where it misses, never padded. At a margin of zero or more
# the repair also pads every end that meets hold narrowly, which took 2,862
# cells in run r22 where about 300 ends missed. After the tree the misses are
# repaired to CTS_HOLD_MARGIN, at global route to just under zero, and on the
# routed layout to ECO_HOLD_MARGIN against the difference in extraction.
export HOLD_SLACK_MARGIN = -0.01
export CTS_HOLD_MARGIN = 5
# The routed repair's own reroute shifts the coupling of narrow bus ends that
# it leaves unpadded by up to 2.7 ps, which took one end from +2.3 to -0.4 ps
# at a margin of 2, so the margin is the hold floor and that shift.
export ECO_HOLD_MARGIN = 4
# One round of the routed repair is meant to close, and further rounds are
# only a guard, taken while hold stands under ECO_HOLD_FLOOR ps or setup
# under zero. The log gives the rounds taken.
export ECO_HOLD_FLOOR = 1
export ECO_ROUNDS = 3
# Setup slack that the repair on the routed design aims for, in ps, so that
# the +10 ps reserve holds at sign-off. With the flow's own target of zero the
# routed layout ended at +9.2 ps in the flow and +22.6 ps in sign-off (run
# r32), at 40 at +35.6 ps in the flow (run r33).
export ECO_SETUP_MARGIN ?= 40
# delay cells for hold repair after the tree (flow/cts_repair.tcl)
export HOLD_DELAY_CELLS = $(foreach vt,L SL,$(foreach n,1 2 3 4,HB$(n)xp67_ASAP7_75t_$(vt)))
export VT_SETUP_FLOOR = 60
export VT_SETUP_LOSS = 5

# routing
export PRE_DETAIL_ROUTE_TCL = $(BLOCK_FLOW)/decap.tcl

# Decap goes in before detailed routing, since its M1 would break spacing to
# wires drawn before it, so the fill after routing is plain filler. The
# platform appends its decap cells to this list, hence the override. The
# spares are RVT from placement on, and the filler beside them must be too.
override export FILL_CELLS = $(foreach vt,L SL R,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# reports
export SKIP_REPORT_METRICS = 1
