ifeq ($(filter %tools/tools.mk,$(MAKEFILE_LIST)),)
-include tools/tools.mk
endif

PNR_DIR ?= build/pnr
# the layout's thread count is pinned, so that a run repeats the same layout
PNR_THREADS ?= 4
SYNTH_NETLIST ?= build/synth/garwolin_bmt.v
PNR_SDC ?= $(if $(FLOW_SDC),$(FLOW_SDC),constraints/flow.sdc)
FUNC_SDC ?= constraints/func.sdc
PNR_CELL_AREA ?=
PICTURE_EXE ?= openroad
PYTHON ?= python3

PNR_RESULTS = $(PNR_DIR)/results/asap7/garwolin_bmt/base
PNR_REPORTS = $(PNR_DIR)/reports/asap7/garwolin_bmt/base

# The shipped layout, whose views are handed off and which the project's
# checks judge: the metal-only ECO that RELEASE_ECO names, on the main layout,
# or the main layout itself where RELEASE_ECO is empty, as it is while no ECO
# is made on the main layout.
RELEASE_ECO ?=
LAYOUT_VARIANT = $(if $(RELEASE_ECO),eco_$(RELEASE_ECO),base)
LAYOUT_RESULTS = $(PNR_DIR)/results/asap7/garwolin_bmt/$(LAYOUT_VARIANT)
LAYOUT_REPORTS = $(PNR_DIR)/reports/asap7/garwolin_bmt/$(LAYOUT_VARIANT)
LAYOUT_LOGS = $(PNR_DIR)/logs/asap7/garwolin_bmt/$(LAYOUT_VARIANT)

# Metal-only ECOs on the main layout's routed database. ECO NAME is the
# folder eco/NAME: patch.tcl gives its edits in the commands of
# flow/eco_procs.tcl, and an optional rtl.patch changes the RTL and the tests
# in a copy of the tree under build/eco/NAME, which is synthesized and held
# to the ECO. Every folder with a patch.tcl is an ECO of make signoff.
ECO ?= $(RELEASE_ECO)
ECOS := $(patsubst eco/%/patch.tcl,%,$(wildcard eco/*/patch.tcl))
ECO_DIR ?= eco/$(ECO)
ECO_PATCH = $(ECO_DIR)/patch.tcl
ECO_RTL_PATCH = $(if $(ECO),$(wildcard $(ECO_DIR)/rtl.patch))
ECO_BUILD = build/eco/$(ECO)
ECO_TREE = $(ECO_BUILD)/tree
ECO_SOURCE = $(if $(ECO_RTL_PATCH),$(ECO_TREE),.)
ECO_SYNTH = $(if $(ECO_RTL_PATCH),$(ECO_TREE)/build/synth/garwolin_bmt.v,build/synth/garwolin_bmt.v)
ECO_VARIANT = eco_$(ECO)
ECO_RESULTS = $(PNR_DIR)/results/asap7/garwolin_bmt/$(ECO_VARIANT)
ECO_REPORTS = $(PNR_DIR)/reports/asap7/garwolin_bmt/$(ECO_VARIANT)
ECO_LOGS = $(PNR_DIR)/logs/asap7/garwolin_bmt/$(ECO_VARIANT)
ECO_LISTING = $(ECO_REPORTS)/eco_patch.txt
ECO_ITEMS = $(ECO_REPORTS)/eco_items.txt
ECO_SCAN_CHAINS = $(ECO_REPORTS)/scan_chains_eco.rpt
ECO_SLACK_EDIT ?=
ECO_SLACK = $(ECO_REPORTS)/$(if $(ECO_SLACK_EDIT),$(basename $(notdir $(ECO_SLACK_EDIT))),eco_slack).rpt
ECO_DEF = $(ECO_RESULTS)/6_final.def
ECO_GDS = $(ECO_RESULTS)/6_final.gds
ECO_FINAL_NETLIST = $(ECO_RESULTS)/6_final.v

ASAP7_LEF = $(FLOW_HOME)/platforms/asap7/lef
PNR_LEFS = $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(ASAP7_LEF)/fakeram7_64x256.lef $(ASAP7_LEF)/fakeram7_64x28.lef

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath $(PNR_DIR)) SDC_FILE=$(abspath $(PNR_SDC)) OPENROAD_EXE=$(OPENROAD_EXE) \
  NUM_CORES=$(PNR_THREADS)
ASAP7_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SRAM_LIBS = $(ASAP7_LIB)/fakeram7_64x256.lib $(ASAP7_LIB)/fakeram7_64x28.lib
corner_libs = $(foreach vt,LVT SLVT RVT,$(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(foreach group,SIMPLE AO OA,$(ASAP7_LIB)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) $(SRAM_LIBS)
PNR_RUN = $(OPENROAD_EXE) -exit -no_init -threads $(PNR_THREADS)

# Steps of our own run through the stock flow's run target, which records no
# time, so their time and peak memory are appended to their logs.
PNR_LOGS = $(PNR_DIR)/logs/asap7/garwolin_bmt/base
pnr_script = /usr/bin/time -a -o $(PNR_LOGS)/$(2).log \
  -f 'Elapsed time: %E[h:]min:sec. CPU time: user %U sys %S (%P). Peak memory: %MKB.' \
  $(ORFS) run RUN_SCRIPT=$(abspath flow/$(1)) RUN_LOG_NAME_STEM=$(2)
eco_script = /usr/bin/time -a -o $(ECO_LOGS)/$(2).log \
  -f 'Elapsed time: %E[h:]min:sec. CPU time: user %U sys %S (%P). Peak memory: %MKB.' \
  $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(abspath flow/$(1)) RUN_LOG_NAME_STEM=$(2)
layout_script = /usr/bin/time -a -o $(LAYOUT_LOGS)/$(2).log \
  -f 'Elapsed time: %E[h:]min:sec. CPU time: user %U sys %S (%P). Peak memory: %MKB.' \
  $(ORFS) FLOW_VARIANT=$(LAYOUT_VARIANT) run RUN_SCRIPT=$(abspath flow/$(1)) RUN_LOG_NAME_STEM=$(2)

$(PNR_REPORTS)/%.rpt: export PNR_SLOW_LIBS = $(call corner_libs,SS)
$(PNR_REPORTS)/%.rpt: export PNR_FAST_LIBS = $(call corner_libs,FF)
$(PNR_REPORTS)/%.rpt: export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
$(PNR_REPORTS)/%.rpt: export REPORTS_DIR = $(abspath $(PNR_REPORTS))

# what the top level and CI take from the layout
PLACED_DEF = $(PNR_RESULTS)/3_3_place_gp.def
FLOW_NETLIST = $(PNR_RESULTS)/3_3_place_gp.v
FLOORPLAN_CHECK = $(MAKE) --no-print-directory check-floorplan
FINAL_DEF = $(LAYOUT_RESULTS)/6_final.def
FINAL_GDS = $(LAYOUT_RESULTS)/6_final.gds
FINAL_NETLIST = $(LAYOUT_RESULTS)/6_final.v
VIEWS_DIR ?= build/views

.PHONY: floorplan place place-ci place-picture check-floorplan pnr-tool cts grt route repair vt final gds \
  views route-picture pnr-times

pnr-tool:
	@test -n "$(OPENROAD_EXE)" || { echo "OPENROAD_EXE names no place-and-route tool"; exit 1; }

floorplan: $(PNR_RESULTS)/2_floorplan.def
place-ci: $(PLACED_DEF) $(FLOW_NETLIST) $(PNR_REPORTS)/place_gp_checks.rpt
place: place-ci $(PNR_RESULTS)/3_place.def $(PNR_REPORTS)/place_checks.rpt $(PNR_REPORTS)/place_timing.rpt
place-picture: runs/place.png
cts: $(PNR_RESULTS)/4_cts.def $(PNR_REPORTS)/cts_timing.rpt
grt: $(PNR_RESULTS)/5_1_grt.def $(PNR_REPORTS)/grt_timing.rpt
route: $(PNR_RESULTS)/5_route.def $(PNR_REPORTS)/route_timing.rpt
repair: $(PNR_RESULTS)/5_4_eco.def $(PNR_REPORTS)/eco_timing.rpt
vt: $(PNR_RESULTS)/5_5_vt.def $(PNR_REPORTS)/vt_timing.rpt
final: $(PNR_RESULTS)/6_final.def $(PNR_RESULTS)/6_final.v $(PNR_REPORTS)/final_timing.rpt
gds: $(PNR_RESULTS)/6_final.gds
route-picture: runs/route.png

# netlist and constraints
$(PNR_RESULTS)/1_synth.odb: $(SYNTH_NETLIST) $(PNR_SDC) flow/config.mk | pnr-tool
	mkdir -p $(PNR_RESULTS)
	cp $(SYNTH_NETLIST) $(PNR_RESULTS)/1_2_yosys.v
	cp $(PNR_SDC) $(PNR_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# floorplan
$(PNR_DIR)/floorplan/floorplan.tcl $(PNR_DIR)/floorplan/regions.tcl: $(PNR_RESULTS)/1_synth.odb flow/floorplan.py \
    flow/config.mk
	$(PYTHON) flow/floorplan.py --netlist $(PNR_RESULTS)/1_2_yosys.v --lef $(PNR_LEFS) --config flow/config.mk \
	  $(if $(PNR_CELL_AREA),--cell-area $(PNR_CELL_AREA)) --out $(PNR_DIR)/floorplan

$(PNR_RESULTS)/2_1_floorplan.odb: $(PNR_RESULTS)/1_synth.odb $(PNR_DIR)/floorplan/floorplan.tcl flow/revision_ties.tcl \
    flow/floorplan.tcl flow/scan_swap.tcl
	$(ORFS) do-2_1_floorplan

$(PNR_RESULTS)/2_2_floorplan_macro.odb: $(PNR_RESULTS)/2_1_floorplan.odb
	$(ORFS) do-2_2_floorplan_macro

$(PNR_RESULTS)/2_3_floorplan_tapcell.odb: $(PNR_RESULTS)/2_2_floorplan_macro.odb
	$(ORFS) do-2_3_floorplan_tapcell

$(PNR_RESULTS)/2_floorplan.odb: $(PNR_RESULTS)/2_3_floorplan_tapcell.odb flow/pdn.tcl flow/supply_pins.tcl
	$(ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# placement
$(PNR_RESULTS)/3_1_place_gp_skip_io.odb: $(PNR_RESULTS)/2_floorplan.odb flow/scan_stitch.tcl flow/scan_procs.tcl
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop

$(PNR_RESULTS)/3_3_place_gp.odb: $(PNR_RESULTS)/3_1_place_gp_skip_io.odb flow/place_cap.tcl flow/place_cap_end.tcl
	$(ORFS) do-3_3_place_gp

$(PNR_RESULTS)/3_place.odb: $(PNR_RESULTS)/3_3_place_gp.odb flow/spares.tcl
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# clock tree
$(PNR_RESULTS)/4_cts.odb: $(PNR_RESULTS)/3_place.odb flow/cts_detach.tcl flow/cts_repair.tcl flow/clock_skew.tcl flow/scan_restitch.tcl \
    flow/scan_procs.tcl flow/gate_clone.tcl flow/config.mk
	$(ORFS) do-4_1_cts do-4_cts

$(PNR_RESULTS)/4_cts.sdc: $(PNR_RESULTS)/4_cts.odb ;
$(PNR_REPORTS)/scan_chains_cts.rpt: $(PNR_RESULTS)/4_cts.odb ;

# global route, detailed route and fill
$(PNR_RESULTS)/5_1_grt.odb: $(PNR_RESULTS)/4_cts.odb
	$(ORFS) do-5_1_grt

$(PNR_RESULTS)/5_1_grt.sdc: $(PNR_RESULTS)/5_1_grt.odb ;

$(PNR_RESULTS)/5_route.odb: $(PNR_RESULTS)/5_1_grt.odb flow/decap.tcl
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(PNR_RESULTS)/5_route.sdc: $(PNR_RESULTS)/5_route.odb ;

# timing repair on the routed design
$(PNR_RESULTS)/5_4_eco.odb: $(PNR_RESULTS)/5_route.odb flow/eco.tcl flow/config.mk
	$(call pnr_script,eco.tcl,5_4_eco)

$(PNR_RESULTS)/5_4_eco.sdc: $(PNR_RESULTS)/5_4_eco.odb ;

# leakage recovery on the routed design, by swapping cells to their RVT twins
$(PNR_RESULTS)/5_5_vt.odb: $(PNR_RESULTS)/5_4_eco.odb flow/vt_recover.tcl
	$(call pnr_script,vt_recover.tcl,5_5_vt)

$(PNR_RESULTS)/5_5_vt.sdc: $(PNR_RESULTS)/5_5_vt.odb ;

# Sign-off layout, netlist and parasitics. The DEF is written before the
# extraction, which drops the router's patches.
$(PNR_RESULTS)/6_final.def $(PNR_RESULTS)/6_final.v: $(PNR_RESULTS)/6_final.odb ;

$(PNR_RESULTS)/6_final.odb: $(PNR_RESULTS)/5_5_vt.odb flow/final.tcl
	$(call pnr_script,final.tcl,6_final)

$(PNR_RESULTS)/6_final.sdc $(PNR_RESULTS)/6_final_slow.spef $(PNR_RESULTS)/6_final_fast.spef: \
  $(PNR_RESULTS)/6_final.odb ;

$(PNR_RESULTS)/6_final.gds: $(PNR_RESULTS)/6_final.def
	$(ORFS) do-gds

# hand-off views, each mode and corner in a session of its own
HANDOFF_DIR = $(LAYOUT_RESULTS)/handoff
VIEW_MODES = func shift
VIEW_NAMES = $(foreach mode,$(VIEW_MODES),$(mode)_ss $(mode)_ff)
view_mode = $(firstword $(subst _, ,$(1)))
view_corner = $(lastword $(subst _, ,$(1)))
view_flow_corner = $(if $(filter ss,$(call view_corner,$(1))),slow,fast)
view_libs = $(call corner_libs,$(if $(filter ss,$(call view_corner,$(1))),SS,FF))

# OpenSTA passes no rising edge through the kit's clock gate once SE is held
# at 1, which leaves nine in ten registers untimed in shift and moves their
# mean. The hand-off sessions read the sequential libraries with the
# condition taken off the gate's CLK to GCLK arc, as sign-off times them.
HANDOFF_LIB_DIR = $(HANDOFF_DIR)/liberty
handoff_libs = $(foreach library,$(call view_libs,$(1)),$(if $(findstring _SEQ_,$(notdir $(library))),$(HANDOFF_LIB_DIR)/$(notdir $(library)),$(library)))
HANDOFF_SEQ_LIBS = $(sort $(foreach view,$(VIEW_NAMES),$(filter $(HANDOFF_LIB_DIR)/%,$(call handoff_libs,$(view)))))

$(HANDOFF_SEQ_LIBS): $(HANDOFF_LIB_DIR)/%: $(ASAP7_LIB)/% scripts/open_clock_gates.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/open_clock_gates.py $< $@.new
	mv $@.new $@

# The committed SDC places its port budgets at the register nearest the mean
# clock arrival through at_mean_arrival, which only the sign-off install has.
# Each corner's choice is resolved here from the routed netlist and its
# parasitics and written into a copy that stands alone.
HANDOFF_SDC = $(VIEW_NAMES:%=$(HANDOFF_DIR)/%.sdc)

$(HANDOFF_SDC): $(HANDOFF_DIR)/%.sdc: $(FINAL_NETLIST) $(LAYOUT_RESULTS)/6_final_slow.spef \
    $(LAYOUT_RESULTS)/6_final_fast.spef constraints/func.sdc constraints/shift.sdc \
    scripts/resolve_sdc.tcl scripts/timing_setup.tcl $(HANDOFF_SEQ_LIBS)
	@mkdir -p $(@D)
	NETLIST=$(FINAL_NETLIST) SDC=constraints/$(call view_mode,$*).sdc \
	  SPEF=$(LAYOUT_RESULTS)/6_final_$(call view_flow_corner,$*).spef \
	  CORNER=$(if $(filter ss,$(call view_corner,$*)),SS,FF) LIBERTY="$(call handoff_libs,$*)" OUTPUT=$@.new \
	  $(TIMER) -no_init -exit scripts/resolve_sdc.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	sed -n '/reference pin/p' $@.log
	mv $@.new $@

# timing models, from the hand-off SDC without its driving cells
$(VIEW_NAMES:%=$(HANDOFF_DIR)/%.model.sdc): $(HANDOFF_DIR)/%.model.sdc: $(HANDOFF_DIR)/%.sdc
	sed '/set_driving_cell/d' $< > $@

VIEW_LIBS = $(VIEW_NAMES:%=$(LAYOUT_RESULTS)/garwolin_bmt_%.lib)

$(VIEW_LIBS): $(LAYOUT_RESULTS)/garwolin_bmt_%.lib: $(LAYOUT_RESULTS)/6_final.odb $(HANDOFF_DIR)/%.model.sdc \
    flow/views.tcl
	$(call layout_script,views.tcl,6_views_$*) CORNERS=$(call view_flow_corner,$*) VIEW_NAME=$* \
	  VIEW_SDC=$(abspath $(HANDOFF_DIR)/$*.model.sdc)

$(LAYOUT_RESULTS)/garwolin_bmt.lef: $(LAYOUT_RESULTS)/garwolin_bmt_func_ss.lib ;

# accumulator loop report, on the delivered parasitics and hand-off SDC
LOOP_REPORTS = $(HANDOFF_DIR)/acc_loop_ss.rpt $(HANDOFF_DIR)/acc_loop_ff.rpt

$(LOOP_REPORTS): $(HANDOFF_DIR)/acc_loop_%.rpt: $(FINAL_NETLIST) $(HANDOFF_DIR)/func_%.sdc \
    scripts/acc_loop_slack.tcl scripts/timing_setup.tcl
	NETLIST=$(FINAL_NETLIST) SDC=$(HANDOFF_DIR)/func_$*.sdc SPEF=$(LAYOUT_RESULTS)/6_final_$(call view_flow_corner,$*).spef \
	  CORNER=$(if $(filter ss,$*),SS,FF) LIBERTY="$(call view_libs,$*)" \
	  $(TIMER) -no_init -exit scripts/acc_loop_slack.tcl > $@.log 2>&1 || { tail -30 $@.log; exit 1; }
	mv $@.log $@

VIEW_FILES = $(FINAL_GDS) $(LAYOUT_RESULTS)/garwolin_bmt.lef $(VIEW_LIBS) $(FINAL_NETLIST) \
  $(LAYOUT_RESULTS)/6_final_slow.spef $(LAYOUT_RESULTS)/6_final_fast.spef $(HANDOFF_SDC) $(LOOP_REPORTS)
VIEWS_MANIFEST = $(VIEWS_DIR)/garwolin_bmt.manifest

views: $(VIEWS_MANIFEST)

# A mode gets one hand-off SDC where both corners chose the same reference
# pins, and one for each corner where they did not. The delivered GDS has its
# dates cleared, since the stream writer stamps the time of each build and
# the manifest must repeat.
$(VIEWS_MANIFEST): $(VIEW_FILES) scripts/views_manifest.py scripts/gds_clear_dates.py
	mkdir -p $(VIEWS_DIR)
	rm -f $(VIEWS_DIR)/garwolin_bmt* $(VIEWS_DIR)/acc_loop_*
	$(PYTHON) scripts/gds_clear_dates.py $(FINAL_GDS) $(VIEWS_DIR)/garwolin_bmt.gds
	cp $(LAYOUT_RESULTS)/garwolin_bmt.lef $(VIEWS_DIR)/garwolin_bmt.lef
	cp $(VIEW_LIBS) $(VIEWS_DIR)/
	cp $(FINAL_NETLIST) $(VIEWS_DIR)/garwolin_bmt.v
	cp $(LAYOUT_RESULTS)/6_final_slow.spef $(VIEWS_DIR)/garwolin_bmt_ss.spef
	cp $(LAYOUT_RESULTS)/6_final_fast.spef $(VIEWS_DIR)/garwolin_bmt_ff.spef
	cp $(HANDOFF_DIR)/acc_loop_ss.rpt $(VIEWS_DIR)/garwolin_bmt_acc_loop_ss.rpt
	cp $(HANDOFF_DIR)/acc_loop_ff.rpt $(VIEWS_DIR)/garwolin_bmt_acc_loop_ff.rpt
	for mode in $(VIEW_MODES); do \
	  slow=$(HANDOFF_DIR)/$${mode}_ss.sdc; fast=$(HANDOFF_DIR)/$${mode}_ff.sdc; \
	  if [ "$$(tail -n +2 $$slow)" = "$$(tail -n +2 $$fast)" ]; then \
	    sed '1s/ at SS / at SS and FF /' $$slow > $(VIEWS_DIR)/garwolin_bmt_$$mode.sdc; \
	  else \
	    cp $$slow $(VIEWS_DIR)/garwolin_bmt_$${mode}_ss.sdc && cp $$fast $(VIEWS_DIR)/garwolin_bmt_$${mode}_ff.sdc; \
	  fi || exit 1; \
	done
	ls $(VIEWS_DIR)/garwolin_bmt*.sdc
	$(PYTHON) scripts/views_manifest.py --out $@ $(VIEWS_DIR)

# The committed manifest is renewed only when a release is recorded, so that a
# build leaves every committed file as it was.
.PHONY: release-manifest

release-manifest: $(VIEWS_MANIFEST)
	cp $< runs/views.manifest

# Each mode and corner is timed in two clean sessions on the views alone, one
# with the hand-off SDC and one with the committed SDC. Their slacks and
# constraints must agree, no slack may be negative and every port must be
# timed. HANDOFF_SDC_EDIT names a sed script that spoils the hand-off SDC
# first, and HANDOFF_TIMING_EDIT one that spoils both files alike, to show
# that the check fails.
HANDOFF_VIEWS ?= $(VIEW_NAMES)
HANDOFF_SDC_EDIT ?=
HANDOFF_TIMING_EDIT ?=
HANDOFF_CHECK_DIR = build/checks/handoff_sdc$(if $(HANDOFF_SDC_EDIT),_$(basename $(notdir $(HANDOFF_SDC_EDIT))))$(if \
  $(HANDOFF_TIMING_EDIT),_$(basename $(notdir $(HANDOFF_TIMING_EDIT))))
HANDOFF_RESULTS = $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_CHECK_DIR)/$(view).handoff.txt \
  $(HANDOFF_CHECK_DIR)/$(view).committed.txt)
view_session = NETLIST=$(VIEWS_DIR)/garwolin_bmt.v SPEF=$(VIEWS_DIR)/garwolin_bmt_$(call view_corner,$(1)).spef \
  LIBERTY="$(call handoff_libs,$(1))" OUTPUT=$@.new
timing_edit = $(if $(HANDOFF_TIMING_EDIT),sed -f $(HANDOFF_TIMING_EDIT) $$sdc > $(1) && sdc=$(1);)

.PHONY: handoff-sdc-check views-readback

handoff-sdc-check: $(HANDOFF_RESULTS) scripts/compare_handoff_sdc.py
	$(PYTHON) scripts/compare_handoff_sdc.py $(HANDOFF_VIEWS:%=$(HANDOFF_CHECK_DIR)/%) > $(HANDOFF_CHECK_DIR)/report.txt; \
	  status=$$?; cat $(HANDOFF_CHECK_DIR)/report.txt; exit $$status

$(HANDOFF_CHECK_DIR)/%.handoff.txt: $(VIEWS_MANIFEST) scripts/check_handoff_sdc.tcl $(HANDOFF_SEQ_LIBS) \
    $(HANDOFF_SDC_EDIT) $(HANDOFF_TIMING_EDIT)
	@mkdir -p $(@D)
	mode=$(VIEWS_DIR)/garwolin_bmt_$(call view_mode,$*).sdc; corner=$(VIEWS_DIR)/garwolin_bmt_$*.sdc; \
	  if [ -f $$mode ] && [ -f $$corner ]; then echo "both $$mode and $$corner stand in the views"; exit 1; fi; \
	  sdc=$$mode; [ -f $$sdc ] || sdc=$$corner; \
	  $(if $(HANDOFF_SDC_EDIT),sed -f $(HANDOFF_SDC_EDIT) $$sdc > $(@D)/$*.sdc && sdc=$(@D)/$*.sdc;) \
	  $(call timing_edit,$(@D)/$*.handoff.sdc) \
	  $(call view_session,$*) SDC=$$sdc ROLE=handoff \
	  $(TIMER) -no_init -exit scripts/check_handoff_sdc.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	mv $@.new $@

$(HANDOFF_CHECK_DIR)/%.committed.txt: $(VIEWS_MANIFEST) scripts/check_handoff_sdc.tcl constraints/func.sdc \
    constraints/shift.sdc $(HANDOFF_SEQ_LIBS) $(HANDOFF_TIMING_EDIT)
	@mkdir -p $(@D)
	sdc=constraints/$(call view_mode,$*).sdc; \
	  $(call timing_edit,$(@D)/$*.committed.sdc) \
	  $(call view_session,$*) SDC=$$sdc ROLE=committed \
	  $(TIMER) -no_init -exit scripts/check_handoff_sdc.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	mv $@.new $@

# The views are read back as a chip top reads them, one corner a session.
# READBACK_LIB_EDIT names a sed script that spoils the shift views first, and
# READBACK_SPEF_EDIT one that spoils the parasitics, to show that the check
# fails.
READBACK_EXE ?= openroad
READBACK_LIB_EDIT ?=
READBACK_SPEF_EDIT ?=
READBACK_DIR = build/checks/views_readback$(if $(READBACK_LIB_EDIT),_$(basename $(notdir $(READBACK_LIB_EDIT))))$(if \
  $(READBACK_SPEF_EDIT),_$(basename $(notdir $(READBACK_SPEF_EDIT))))

views-readback: $(READBACK_DIR)/ss.rpt $(READBACK_DIR)/ff.rpt
	@grep -h -E '^(lef|liberty|netlist|spef|kit|VIEWS)' $^

$(READBACK_DIR)/%.rpt: $(VIEWS_MANIFEST) scripts/views_readback.tcl $(READBACK_LIB_EDIT) $(READBACK_SPEF_EDIT)
	@mkdir -p $(@D)
	shift=$(VIEWS_DIR)/garwolin_bmt_shift_$*.lib; spef=$(VIEWS_DIR)/garwolin_bmt_$*.spef; \
	  $(if $(READBACK_LIB_EDIT),sed -f $(READBACK_LIB_EDIT) $$shift > $(@D)/garwolin_bmt_shift_$*.lib && shift=$(@D)/garwolin_bmt_shift_$*.lib;) \
	  $(if $(READBACK_SPEF_EDIT),sed -f $(READBACK_SPEF_EDIT) $$spef > $(@D)/garwolin_bmt_$*.spef && spef=$(@D)/garwolin_bmt_$*.spef;) \
	  LEFS="$(PNR_LEFS)" BLOCK_LEF=$(VIEWS_DIR)/garwolin_bmt.lef LIBERTY="$(call view_libs,readback_$*)" \
	  VIEW_LIBS="$(VIEWS_DIR)/garwolin_bmt_func_$*.lib $$shift" NETLIST=$(VIEWS_DIR)/garwolin_bmt.v \
	  SPEF=$$spef CORNER=$(if $(filter ss,$*),SS,FF) \
	  $(READBACK_EXE) -no_init -exit scripts/views_readback.tcl > $@.log 2>&1 \
	  || { grep -v STA-1212 $@.log | tail -20; exit 1; }
	mv $@.log $@

# run time and peak memory of every stage
pnr-times:
	$(ORFS) elapsed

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

$(PNR_REPORTS)/cts_timing.rpt: $(PNR_RESULTS)/4_cts.odb flow/report_timing.tcl
	ODB_FILE=$< SDC_FILE=$(PNR_RESULTS)/4_cts.sdc $(PNR_RUN) flow/report_timing.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	mv $@.log $@

$(PNR_REPORTS)/grt_timing.rpt: $(PNR_RESULTS)/5_1_grt.odb flow/report_timing.tcl
	ODB_FILE=$< SDC_FILE=$(PNR_RESULTS)/5_1_grt.sdc PARASITICS=global_routing GUIDE_FILE=$(PNR_RESULTS)/route.guide \
	  $(PNR_RUN) flow/report_timing.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	mv $@.log $@

$(PNR_REPORTS)/route_timing.rpt: $(PNR_RESULTS)/5_route.odb flow/report_timing.tcl
	ODB_FILE=$< SDC_FILE=$(PNR_RESULTS)/5_route.sdc PARASITICS=extraction \
	  $(PNR_RUN) flow/report_timing.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	mv $@.log $@

$(PNR_REPORTS)/eco_timing.rpt: $(PNR_RESULTS)/5_4_eco.odb flow/report_timing.tcl
	ODB_FILE=$< SDC_FILE=$(PNR_RESULTS)/5_4_eco.sdc PARASITICS=extraction \
	  $(PNR_RUN) flow/report_timing.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	mv $@.log $@

$(PNR_REPORTS)/vt_timing.rpt: $(PNR_RESULTS)/5_5_vt.odb flow/report_timing.tcl
	ODB_FILE=$< SDC_FILE=$(PNR_RESULTS)/5_5_vt.sdc PARASITICS=extraction \
	  $(PNR_RUN) flow/report_timing.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	mv $@.log $@

$(PNR_REPORTS)/final_timing.rpt: $(PNR_RESULTS)/6_final.odb flow/report_timing.tcl
	ODB_FILE=$< SDC_FILE=$(PNR_RESULTS)/6_final.sdc \
	  PARASITICS="slow $(PNR_RESULTS)/6_final_slow.spef fast $(PNR_RESULTS)/6_final_fast.spef" \
	  $(PNR_RUN) flow/report_timing.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	mv $@.log $@

# The revision bits' tie cells, in each stage's database from the floorplan
# on, and the value that they give, which is the revision of the RTL that the
# layout was built from. With ECO set, REVISION_ECO_STAGES are the ECO
# variant's, against the revision of the patched RTL. REVISION_EDIT names a
# Tcl script that spoils each database first, to show that the check fails.
REVISION_STAGES ?= 2_1_floorplan 2_floorplan 3_3_place_gp 3_place 4_cts 5_route 5_4_eco 5_5_vt 6_final
REVISION_ECO_STAGES ?=
REVISION_EDIT ?=
REVISION_CHECK_DIR = build/checks/revision$(if $(REVISION_EDIT),_$(basename $(notdir $(REVISION_EDIT))))
revision_in = sed -n 's/.*ID_REVISION = 8.h\([0-9A-Fa-f]*\);.*/\1/p'
LAYOUT_REVISION = $(shell $(revision_in) rtl/bmt_pkg.sv)
ECO_REVISION = $(shell $(revision_in) $(ECO_SOURCE)/rtl/bmt_pkg.sv)
revision_databases = $(foreach stage,$(REVISION_STAGES),$(PNR_RESULTS)/$(stage).odb:$(stage):$(LAYOUT_REVISION)) \
  $(foreach stage,$(REVISION_ECO_STAGES),$(ECO_RESULTS)/$(stage).odb:$(ECO_VARIANT)_$(stage):$(ECO_REVISION))

.PHONY: revision-check

revision-check: $(REVISION_STAGES:%=$(PNR_RESULTS)/%.odb) $(REVISION_ECO_STAGES:%=$(ECO_RESULTS)/%.odb) \
    flow/check_revision.tcl $(REVISION_EDIT)
	@mkdir -p $(REVISION_CHECK_DIR)
	@status=0; for entry in $(revision_databases); do \
	  database=$${entry%%:*}; revision=$${entry##*:}; stage=$${entry#*:}; stage=$${stage%:*}; \
	  ODB_FILE=$$database REVISION=$$revision $(if $(REVISION_EDIT),EDIT=$(abspath $(REVISION_EDIT))) \
	    $(OPENROAD_EXE) -exit -no_init flow/check_revision.tcl > $(REVISION_CHECK_DIR)/$$stage.rpt 2>&1 || status=1; \
	  grep -E '^(FAULT|REVISION)' $(REVISION_CHECK_DIR)/$$stage.rpt \
	    || { echo "REVISION TIES FAIL: $$stage gave no verdict"; status=1; }; \
	done; exit $$status

# The spare groups, in each stage's database from detailed placement on, where
# they must stand as they were placed. In the ECO variant the spares that the
# patch took, as its listing names them, are exempt from the ties and open
# outputs alone. SPARE_EDIT names a Tcl script that spoils each database
# first, to show that the check fails.
SPARE_STAGES ?= 3_place 4_cts 5_route 5_4_eco 5_5_vt 6_final
SPARE_ECO_STAGES ?=
SPARE_EDIT ?=
SPARE_CHECK_DIR = build/checks/spares$(if $(SPARE_EDIT),_$(basename $(notdir $(SPARE_EDIT))))
spare_databases = $(foreach stage,$(SPARE_STAGES),$(PNR_RESULTS)/$(stage).odb:$(stage)) \
  $(foreach stage,$(SPARE_ECO_STAGES),$(ECO_RESULTS)/$(stage).odb:$(ECO_VARIANT)_$(stage))

.PHONY: spare-check

spare-check: $(SPARE_STAGES:%=$(PNR_RESULTS)/%.odb) $(SPARE_ECO_STAGES:%=$(ECO_RESULTS)/%.odb) \
    $(if $(SPARE_ECO_STAGES),$(ECO_LISTING)) flow/check_spares.tcl $(SPARE_EDIT)
	@mkdir -p $(SPARE_CHECK_DIR)
	@ODB_FILE=$(PNR_RESULTS)/3_place.odb OUTPUT=$(SPARE_CHECK_DIR)/placed.txt \
	  $(OPENROAD_EXE) -exit -no_init flow/check_spares.tcl > $(SPARE_CHECK_DIR)/placed.rpt 2>&1 \
	  || { grep -E '^(FAULT|SPARES|Error)' $(SPARE_CHECK_DIR)/placed.rpt; exit 1; }
	@status=0; for entry in $(spare_databases); do \
	  database=$${entry%:*}; stage=$${entry##*:}; used=; \
	  case $$stage in $(ECO_VARIANT)_*) used=$$(sed -n 's/^\(gate\|flop\) [^:]*: \(spare_[^ ]*\) .*/\2/p' $(ECO_LISTING));; esac; \
	  ODB_FILE=$$database OUTPUT=$(SPARE_CHECK_DIR)/$$stage.txt USED_SPARES="$$used" \
	    $(if $(SPARE_EDIT),EDIT=$(abspath $(SPARE_EDIT))) \
	    $(OPENROAD_EXE) -exit -no_init flow/check_spares.tcl > $(SPARE_CHECK_DIR)/$$stage.rpt 2>&1 || status=1; \
	  grep -E '^(FAULT|SPARES)' $(SPARE_CHECK_DIR)/$$stage.rpt \
	    || { echo "SPARES FAIL: $$stage gave no verdict"; status=1; }; \
	  if ! cmp -s $(SPARE_CHECK_DIR)/placed.txt $(SPARE_CHECK_DIR)/$$stage.txt; then \
	    echo "SPARES FAIL: $$stage differs from detailed placement:"; \
	    diff $(SPARE_CHECK_DIR)/placed.txt $(SPARE_CHECK_DIR)/$$stage.txt | head -6; status=1; \
	  fi; \
	done; exit $$status

check-floorplan: $(PNR_RESULTS)/2_floorplan.def $(PLACED_DEF)
	$(PYTHON) scripts/check_floorplan.py --floorplan $(PNR_RESULTS)/2_floorplan.def \
	  --placed $(PLACED_DEF) --lef $(PNR_LEFS) --config flow/config.mk

runs/place.png: $(PNR_RESULTS)/3_place.def flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen LEFS="$(PNR_LEFS)" DEF_FILE=$< IMAGE_FILE=$@ IMAGE_WIDTH=480 \
	  $(PICTURE_EXE) -no_init -exit flow/picture.tcl

runs/route.png: $(FINAL_DEF) flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen LEFS="$(PNR_LEFS)" DEF_FILE=$< IMAGE_FILE=$@ IMAGE_WIDTH=360 ROUTING=1 \
	  $(PICTURE_EXE) -no_init -exit flow/picture.tcl

# The built views are hashed again and compared with the committed manifest,
# file by file. The line naming the commit is printed but not compared, so
# that a rebuild of a release passes at a later commit that adds only records
# and documents. VIEWS_MANIFEST_EDIT names a sed script that spoils a copy of
# the built manifest first, to show that the check fails.
VIEWS_MANIFEST_EDIT ?=
VIEWS_MANIFEST_CHECK_DIR = build/checks/views_manifest$(if $(VIEWS_MANIFEST_EDIT),_$(basename $(notdir $(VIEWS_MANIFEST_EDIT))))

.PHONY: views-manifest-check

views-manifest-check: $(VIEWS_MANIFEST) runs/views.manifest scripts/check_views_manifest.py $(VIEWS_MANIFEST_EDIT)
	@mkdir -p $(VIEWS_MANIFEST_CHECK_DIR)
	manifest=$(VIEWS_MANIFEST); \
	  if [ -n "$(VIEWS_MANIFEST_EDIT)" ]; then \
	    manifest=$(VIEWS_MANIFEST_CHECK_DIR)/garwolin_bmt.manifest; \
	    sed -f $(VIEWS_MANIFEST_EDIT) $(VIEWS_MANIFEST) > $$manifest || exit 1; \
	  fi; \
	  $(PYTHON) scripts/check_views_manifest.py $$manifest runs/views.manifest --views $(VIEWS_DIR) \
	    > $(VIEWS_MANIFEST_CHECK_DIR)/report.txt 2>&1; \
	  status=$$?; cat $(VIEWS_MANIFEST_CHECK_DIR)/report.txt; exit $$status

# The pins and outline of the delivered LEF must stay those of release 1.0.
# LEF_PIN_EDIT names a sed script that spoils a copy of the LEF first, to show
# that the check fails.
PIN_TABLE = runs/pins_1.0.txt
LEF_PIN_EDIT ?=
LEF_PIN_CHECK_DIR = build/checks/lef_pins$(if $(LEF_PIN_EDIT),_$(basename $(notdir $(LEF_PIN_EDIT))))

.PHONY: lef-pin-check

lef-pin-check: $(VIEWS_MANIFEST) $(PIN_TABLE) scripts/lef_pins.py $(LEF_PIN_EDIT)
	@mkdir -p $(LEF_PIN_CHECK_DIR)
	lef=$(VIEWS_DIR)/garwolin_bmt.lef; \
	  if [ -n "$(LEF_PIN_EDIT)" ]; then \
	    lef=$(LEF_PIN_CHECK_DIR)/garwolin_bmt.lef; \
	    sed -f $(LEF_PIN_EDIT) $(VIEWS_DIR)/garwolin_bmt.lef > $$lef || exit 1; \
	  fi; \
	  $(PYTHON) scripts/lef_pins.py $$lef --out $(LEF_PIN_CHECK_DIR)/pins.txt --compare $(PIN_TABLE) \
	    > $(LEF_PIN_CHECK_DIR)/report.txt 2>&1; \
	  status=$$?; cat $(LEF_PIN_CHECK_DIR)/report.txt; exit $$status

# the tree's own make, which must not take this ECO for one of its own
eco_tree_make = $(MAKE) --no-print-directory -C $(ECO_TREE) ECO= ECO_DIR= ECO_CONFIG= RELEASE_ECO=

.PHONY: eco eco-name eco-tree eco-synth eco-netlist eco-global-route

eco-name:
	@test -n "$(ECO)" || { echo "ECO names no ECO; the ECOs are: $(or $(ECOS),none)"; exit 1; }
	@test -f $(ECO_PATCH) || { echo "ECO $(ECO) has no $(ECO_PATCH)"; exit 1; }

eco: eco-name $(ECO_DEF) $(ECO_FINAL_NETLIST) $(ECO_GDS) $(ECO_REPORTS)/final_timing.rpt $(ECO_SLACK)

# The copy holds the tracked files as they stand in the work tree, so that an
# ECO can be tried before it is committed. A change to the documents alone
# does not renew it.
ifneq ($(ECO_RTL_PATCH),)
eco-tree: $(ECO_TREE)/applied
eco-synth: $(ECO_SYNTH)

$(ECO_TREE)/applied: $(ECO_RTL_PATCH) $(call stamp,eco_tree_$(ECO),$(filter-out doc/% runs/% %.rst,$(shell git ls-files)))
	rm -rf $(ECO_TREE) && mkdir -p $(ECO_TREE)
	git ls-files -z | tar --null -T - -cf - | tar -xf - -C $(ECO_TREE)
	patch -d $(ECO_TREE) -p1 --no-backup-if-mismatch < $(ECO_RTL_PATCH)
	touch $@

$(ECO_SYNTH): $(ECO_TREE)/applied
	$(eco_tree_make) synth
else
eco-tree:
eco-synth: $(ECO_SYNTH)
endif

# The patch on the main layout's netlist of detailed placement, with each
# gate as a new cell, for the equivalence check before any wire changes. That
# netlist holds the spares and is the last that the checker proves in
# minutes, since the tree's copies of the port clock gates leave it without an
# answer on later ones. A cut named by a register pin or by driver_of gives
# the same function there as on the routed database, where sign-off's equiv
# and rtl checks prove the ECO's own netlist. ECO_PATCH_EDIT names a sed
# script that spoils a copy of the patch first, to show that the check fails.
ECO_PATCH_EDIT ?=
ECO_CASE = $(if $(ECO_PATCH_EDIT),_$(basename $(notdir $(ECO_PATCH_EDIT))))
ECO_NETLIST = $(ECO_BUILD)/garwolin_bmt$(ECO_CASE).v
ECO_LAYOUT_NETLIST ?= $(PNR_RESULTS)/3_place.v

eco-netlist: eco-name $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_LAYOUT_NETLIST) $(ECO_PATCH) flow/eco_procs.tcl flow/eco_netlist.tcl $(ECO_PATCH_EDIT) | pnr-tool
	@mkdir -p $(@D)
	patch=$(ECO_PATCH); \
	  $(if $(ECO_PATCH_EDIT),sed -f $(ECO_PATCH_EDIT) $(ECO_PATCH) > $(@:.v=.patch.tcl) && patch=$(@:.v=.patch.tcl);) \
	  LEFS="$(PNR_LEFS)" BASE_NETLIST=$(ECO_LAYOUT_NETLIST) ECO_PATCH=$$patch NETLIST_FILE=$@ \
	  $(PNR_RUN) flow/eco_netlist.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	grep -E '^(signal|move|gate|flop|tie) ' $@.log

# The ECO variant starts from a copy of the main layout's final database. Its
# last stage is the main layout's final stage, and the GDS rule is the main
# layout's too.
$(ECO_RESULTS)/6_0_base.odb $(ECO_RESULTS)/6_0_base.sdc: $(PNR_RESULTS)/6_final.odb $(PNR_RESULTS)/6_final.sdc
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	cp $(PNR_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_base.odb
	cp $(PNR_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_base.sdc

$(ECO_RESULTS)/5_6_eco_metal.odb: $(ECO_RESULTS)/6_0_base.odb $(PNR_RESULTS)/6_final_slow.spef \
    $(PNR_RESULTS)/6_final_fast.spef $(ECO_PATCH) flow/eco_procs.tcl flow/eco_metal.tcl
	$(call eco_script,eco_metal.tcl,5_6_eco_metal) BASE_RESULTS=$(abspath $(PNR_RESULTS)) \
	  ECO_PATCH=$(abspath $(ECO_PATCH))

$(ECO_RESULTS)/5_6_eco_metal.sdc $(ECO_LISTING) $(ECO_ITEMS) $(ECO_SCAN_CHAINS): $(ECO_RESULTS)/5_6_eco_metal.odb ;

# the patch judged on global-route estimates alone, without detailed routing
eco-global-route: eco-name $(ECO_RESULTS)/6_0_base.odb
	$(call eco_script,eco_metal.tcl,5_6_eco_metal_grt) BASE_RESULTS=$(abspath $(PNR_RESULTS)) \
	  ECO_PATCH=$(abspath $(ECO_PATCH)) ECO_STOP=global_route

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/5_6_eco_metal.odb flow/final.tcl
	$(call eco_script,final.tcl,6_final) FINAL_SOURCE=5_6_eco_metal

$(ECO_DEF) $(ECO_FINAL_NETLIST) $(ECO_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final_slow.spef \
  $(ECO_RESULTS)/6_final_fast.spef: $(ECO_RESULTS)/6_final.odb ;

$(ECO_GDS): $(ECO_DEF)
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-gds

$(ECO_REPORTS)/final_timing.rpt: export PNR_SLOW_LIBS = $(call corner_libs,SS)
$(ECO_REPORTS)/final_timing.rpt: export PNR_FAST_LIBS = $(call corner_libs,FF)
$(ECO_REPORTS)/final_timing.rpt: export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
$(ECO_REPORTS)/final_timing.rpt: export REPORTS_DIR = $(abspath $(ECO_REPORTS))

$(ECO_REPORTS)/final_timing.rpt: $(ECO_RESULTS)/6_final.odb flow/report_timing.tcl
	@mkdir -p $(@D)
	ODB_FILE=$< SDC_FILE=$(ECO_RESULTS)/6_final.sdc \
	  PARASITICS="slow $(ECO_RESULTS)/6_final_slow.spef fast $(ECO_RESULTS)/6_final_fast.spef" \
	  $(PNR_RUN) flow/report_timing.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	mv $@.log $@

# Setup at SS and hold at FF, in func and shift, of the new flops, their scan
# hops and every rerouted net, each table in a session of its own. All four
# read the shift views' sequential libraries, whose clock gates pass the
# clock with scan_en held high. ECO_SLACK_EDIT names a sed script that spoils
# the setup table in func first, to show that the report fails.
.PHONY: eco-slack

eco-slack: eco-name $(ECO_SLACK)

eco_slack_check = $(firstword $(subst _, ,$(1)))
eco_slack_corner = $(if $(filter setup,$(call eco_slack_check,$(1))),SS,FF)
eco_slack_spef = $(ECO_RESULTS)/6_final_$(if $(filter SS,$(call eco_slack_corner,$(1))),slow,fast).spef

$(ECO_REPORTS)/eco_slack_%.tsv: $(ECO_FINAL_NETLIST) $(ECO_RESULTS)/6_final_slow.spef $(ECO_RESULTS)/6_final_fast.spef \
    $(ECO_ITEMS) constraints/func.sdc constraints/shift.sdc flow/eco_slack.tcl scripts/timing_setup.tcl $(HANDOFF_SEQ_LIBS)
	NETLIST=$(ECO_FINAL_NETLIST) SDC=constraints/$(lastword $(subst _, ,$*)).sdc SPEF=$(call eco_slack_spef,$*) \
	  CORNER=$(call eco_slack_corner,$*) LIBERTY="$(call handoff_libs,shift_$(if $(filter SS,$(call eco_slack_corner,$*)),ss,ff))" \
	  DELAY=$(if $(filter setup,$(call eco_slack_check,$*)),max,min) ITEMS=$(ECO_ITEMS) OUTPUT=$@.new \
	  $(TIMER) -no_init -exit flow/eco_slack.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	mv $@.new $@

$(ECO_SLACK): $(foreach table,setup_func setup_shift hold_func hold_shift,$(ECO_REPORTS)/eco_slack_$(table).tsv) \
    eco/slack.py $(ECO_SLACK_EDIT)
	$(if $(ECO_SLACK_EDIT),sed -f $(ECO_SLACK_EDIT) $(ECO_REPORTS)/eco_slack_setup_func.tsv > $(@:.rpt=.tsv))
	$(PYTHON) eco/slack.py --out $@ \
	  --setup-func $(if $(ECO_SLACK_EDIT),$(@:.rpt=.tsv),$(ECO_REPORTS)/eco_slack_setup_func.tsv) \
	  --setup-shift $(ECO_REPORTS)/eco_slack_setup_shift.tsv \
	  --hold-func $(ECO_REPORTS)/eco_slack_hold_func.tsv --hold-shift $(ECO_REPORTS)/eco_slack_hold_shift.tsv

# the ECO's spare cells (green) and the nets it rerouted (yellow), near the spares
.PHONY: eco-picture
eco-picture: runs/$(ECO_VARIANT).png

runs/$(ECO_VARIANT).png: $(ECO_DEF) $(ECO_LISTING) $(ECO_ITEMS) flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen LEFS="$(PNR_LEFS)" DEF_FILE=$< IMAGE_FILE=$@ IMAGE_WIDTH=480 \
	  ECO_SPARES="$$(sed -n 's/^\(gate\|flop\) [^:]*: \(spare_[^ ]*\) .*/\2/p' $(ECO_LISTING) | tr '\n' ' ')" \
	  ECO_NETS="$$(sed -n 's/^\(net\|clock\) //p' $(ECO_ITEMS) | tr '\n' ' ')" \
	  $(PICTURE_EXE) -no_init -exit flow/picture.tcl
