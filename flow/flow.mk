ifeq ($(filter %tools/tools.mk,$(MAKEFILE_LIST)),)
-include tools/tools.mk
endif

PNR_DIR ?= build/pnr
PNR_THREADS ?= 8
SYNTH_NETLIST ?= build/synth/garwolin_bmt.v
PNR_SDC ?= $(if $(FLOW_SDC),$(FLOW_SDC),constraints/flow.sdc)
PNR_CELL_AREA ?=
PICTURE_EXE ?= openroad
PYTHON ?= python3

PNR_RESULTS = $(PNR_DIR)/results/asap7/garwolin_bmt/base
PNR_REPORTS = $(PNR_DIR)/reports/asap7/garwolin_bmt/base
ASAP7_LEF = $(FLOW_HOME)/platforms/asap7/lef
PNR_LEFS = $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(ASAP7_LEF)/fakeram7_64x256.lef \
  $(ASAP7_LEF)/fakeram7_64x28.lef

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath $(PNR_DIR)) SDC_FILE=$(abspath $(PNR_SDC)) OPENROAD_EXE=$(OPENROAD_EXE) \
  NUM_CORES=$(PNR_THREADS)
ASAP7_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SRAM_LIBS = $(ASAP7_LIB)/fakeram7_64x256.lib $(ASAP7_LIB)/fakeram7_64x28.lib
corner_libs = $(foreach vt,LVT SLVT,$(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(foreach group,SIMPLE AO OA,$(ASAP7_LIB)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) $(SRAM_LIBS)
PNR_RUN = $(OPENROAD_EXE) -exit -no_init -threads $(PNR_THREADS)
$(PNR_REPORTS)/%.rpt: export PNR_SLOW_LIBS = $(call corner_libs,SS)
$(PNR_REPORTS)/%.rpt: export PNR_FAST_LIBS = $(call corner_libs,FF)
$(PNR_REPORTS)/%.rpt: export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
$(PNR_REPORTS)/%.rpt: export REPORTS_DIR = $(abspath $(PNR_REPORTS))

# what the top level and CI take from the layout
PLACED_DEF = $(PNR_RESULTS)/3_3_place_gp.def
FLOW_NETLIST = $(PNR_RESULTS)/3_3_place_gp.v
FLOORPLAN_CHECK = $(MAKE) --no-print-directory check-floorplan

.PHONY: floorplan place place-ci place-picture check-floorplan pnr-tool

pnr-tool:
	@test -n "$(OPENROAD_EXE)" || { echo "OPENROAD_EXE names no place-and-route tool"; exit 1; }

floorplan: $(PNR_RESULTS)/2_floorplan.def
place-ci: $(PLACED_DEF) $(FLOW_NETLIST) $(PNR_REPORTS)/place_gp_checks.rpt
place: place-ci $(PNR_RESULTS)/3_place.def $(PNR_REPORTS)/place_checks.rpt $(PNR_REPORTS)/place_timing.rpt
place-picture: runs/place.png

# netlist and constraints
$(PNR_RESULTS)/1_synth.odb: $(SYNTH_NETLIST) $(PNR_SDC) flow/config.mk | pnr-tool
	mkdir -p $(PNR_RESULTS)
	cp $(SYNTH_NETLIST) $(PNR_RESULTS)/1_2_yosys.v
	cp $(PNR_SDC) $(PNR_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# floorplan
$(PNR_DIR)/floorplan/floorplan.tcl $(PNR_DIR)/floorplan/regions.tcl: $(PNR_RESULTS)/1_synth.odb flow/floorplan.py
	$(PYTHON) flow/floorplan.py --netlist $(PNR_RESULTS)/1_2_yosys.v --lef $(PNR_LEFS) \
	  $(if $(PNR_CELL_AREA),--cell-area $(PNR_CELL_AREA)) --out $(PNR_DIR)/floorplan

$(PNR_RESULTS)/2_1_floorplan.odb: $(PNR_RESULTS)/1_synth.odb $(PNR_DIR)/floorplan/floorplan.tcl \
    flow/floorplan.tcl flow/scan_swap.tcl
	$(ORFS) do-2_1_floorplan

$(PNR_RESULTS)/2_2_floorplan_macro.odb: $(PNR_RESULTS)/2_1_floorplan.odb
	$(ORFS) do-2_2_floorplan_macro

$(PNR_RESULTS)/2_3_floorplan_tapcell.odb: $(PNR_RESULTS)/2_2_floorplan_macro.odb
	$(ORFS) do-2_3_floorplan_tapcell

$(PNR_RESULTS)/2_floorplan.odb: $(PNR_RESULTS)/2_3_floorplan_tapcell.odb flow/pdn.tcl flow/supply_pins.tcl
	$(ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# placement
$(PNR_RESULTS)/3_1_place_gp_skip_io.odb: $(PNR_RESULTS)/2_floorplan.odb flow/scan_stitch.tcl
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop

$(PNR_RESULTS)/3_3_place_gp.odb: $(PNR_RESULTS)/3_1_place_gp_skip_io.odb
	$(ORFS) do-3_3_place_gp

$(PNR_RESULTS)/3_place.odb: $(PNR_RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# databases as DEF, for sign-off and pictures
$(PNR_RESULTS)/%.def: $(PNR_RESULTS)/%.odb
	ODB_FILE=$< DEF_FILE=$@ $(OPENROAD_EXE) -exit -no_init flow/export.tcl

$(PNR_RESULTS)/%.v: $(PNR_RESULTS)/%.odb
	ODB_FILE=$< NETLIST_FILE=$@ $(OPENROAD_EXE) -exit -no_init flow/export.tcl

# checks and reports
$(PNR_REPORTS)/place_gp_checks.rpt: $(PNR_RESULTS)/3_3_place_gp.odb flow/check_layout.tcl
	ODB_FILE=$< SDC_FILE=$(PNR_RESULTS)/2_floorplan.sdc PLACEMENT=global $(PNR_RUN) flow/check_layout.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	mv $@.log $@

$(PNR_REPORTS)/place_checks.rpt: $(PNR_RESULTS)/3_place.odb flow/check_layout.tcl
	ODB_FILE=$< SDC_FILE=$(PNR_RESULTS)/3_place.sdc PLACEMENT=detailed $(PNR_RUN) flow/check_layout.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	mv $@.log $@

$(PNR_REPORTS)/place_timing.rpt: $(PNR_RESULTS)/3_place.odb flow/report_timing.tcl
	ODB_FILE=$< SDC_FILE=$(PNR_RESULTS)/3_place.sdc $(PNR_RUN) flow/report_timing.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	mv $@.log $@

check-floorplan: $(PNR_RESULTS)/2_floorplan.def $(PLACED_DEF)
	$(PYTHON) scripts/check_floorplan.py --floorplan $(PNR_RESULTS)/2_floorplan.def \
	  --placed $(PLACED_DEF) --lef $(PNR_LEFS) --config flow/config.mk

runs/place.png: $(PNR_RESULTS)/3_place.def flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen LEFS="$(PNR_LEFS)" DEF_FILE=$< IMAGE_FILE=$@ \
	  $(PICTURE_EXE) -no_init -exit flow/picture.tcl
