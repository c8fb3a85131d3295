TOP := garwolin_bmt
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/func.sdc
FLOW_SDC := constraints/flow.sdc
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_RUN := signoff run $(SIGNOFF_CONFIG) -j 4
.DEFAULT_GOAL := all

# a stamp is rewritten only when the content of its inputs changes, so a stage
# is redone for new content and never for a new date alone
stamp = $(strip $(shell mkdir -p build/stamps; f=build/stamps/$(1); \
  { sha256sum /dev/null $(sort $(2)); echo '$(3)'; } > $$f.new 2>&1; \
  if cmp -s $$f.new $$f; then rm $$f.new; else mv $$f.new $$f; fi; echo $$f))

include tools/tools.mk
include flow/flow.mk

.PHONY: all lint model-test bench mutants coverage synth equivalence equivalence-layout early early-synth \
        floorplan-check ci signoff
.DELETE_ON_ERROR:

all: synth

SIGNOFF_INPUTS := design.json $(SIGNOFF_CONFIG) signoff/$(TOP).limits.toml signoff/$(TOP).common.toml \
  $(wildcard signoff/pending)
BENCH_INPUTS := $(RTL) $(SIGNOFF_INPUTS) $(wildcard macros/*.sv tb/*.sv tb/pending tests/cases/*)

# lint
lint: build/lint/passed

build/lint/passed: $(call stamp,lint,$(RTL) $(LINT_CELLS),$(TOOL_VERSIONS))
	@mkdir -p $(@D)
	$(run_lint)
	touch $@

# reference model
model-test: build/model/passed

build/model/passed: $(call stamp,model,$(wildcard model/*.py))
	@mkdir -p $(@D)
	python3 -m pytest -q model
	touch $@

# testbench and mutants on the RTL
bench: build/signoff/bench.passed

build/signoff/bench.passed: $(call stamp,bench,$(BENCH_INPUTS))
	$(SIGNOFF_RUN) --only lock,design,bench --out build/signoff/bench
	touch $@

mutants: build/signoff/mutants.passed

build/signoff/mutants.passed: build/signoff/bench.passed
	$(SIGNOFF_RUN) --only mutants --out build/signoff/mutants
	touch $@

# coverage of the whole bench, from RTL freeze on
coverage: build/signoff/coverage.passed

build/signoff/coverage.passed: build/signoff/bench.passed
	$(SIGNOFF_RUN) --only coverage --out build/signoff/coverage
	touch $@

# synthesis, whose results are copied only when their content changes, so the
# layout and the equivalence check see a new date only with a new netlist
synth: build/synth/$(TOP).v

build/synth/$(TOP).v build/synth/$(TOP).sdc: build/synth/done ;

build/synth/done: $(call stamp,synth,$(RTL) $(FUNC_SDC) $(FLOW_SDC) $(SYNTH_SCRIPT),$(TOOL_VERSIONS))
	rm -rf build/synth/run && mkdir -p build/synth/run
	$(call run_synth,build/synth/run)
	cmp -s build/synth/run/$(TOP).v build/synth/$(TOP).v || cp build/synth/run/$(TOP).v build/synth/$(TOP).v
	cmp -s $(FLOW_SDC) build/synth/$(TOP).sdc || cp $(FLOW_SDC) build/synth/$(TOP).sdc
	rm -rf build/synth/hints && cp -r build/synth/run/hints build/synth/hints
	touch $@

# equivalence with the RTL, of EQUIVALENCE_NETLIST in a run named
# EQUIVALENCE_NAME, so that CI can prove the placed netlist the same way
EQUIVALENCE_NETLIST ?= build/synth/$(TOP).v
EQUIVALENCE_NAME ?= synth

equivalence: build/equivalence/$(EQUIVALENCE_NAME).passed

build/equivalence/$(EQUIVALENCE_NAME).passed: $(EQUIVALENCE_NETLIST) build/synth/$(TOP).v \
    $(call stamp,equivalence,$(RTL) $(EQUIVALENCE_JOB) tools/strip_ports.py,$(TOOL_VERSIONS))
	$(call run_equivalence,$(abspath $(shell readlink -f build))/equivalence/$(EQUIVALENCE_NAME),$(abspath $(EQUIVALENCE_NETLIST)),$(abspath build/synth/hints))
	touch $@

equivalence-layout:
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_NETLIST=$(FLOW_NETLIST) EQUIVALENCE_NAME=layout

# floorplan and scan targets of the placed design
floorplan-check: $(PLACED_DEF)
	$(FLOORPLAN_CHECK)

# constraints and taps before routing
early: build/signoff/early.passed

build/signoff/early.passed: $(PLACED_DEF) $(call stamp,early,$(SIGNOFF_INPUTS) $(wildcard constraints/*.sdc))
	$(SIGNOFF_RUN) --early $(PLACED_DEF) --out build/signoff/early
	touch $@

early-synth: build/synth/$(TOP).v
	$(SIGNOFF_RUN) --early build/synth/$(TOP).v --out build/signoff/early_synth

# project checks beside sign-off
CHECKS_DIR := build/checks
SCAN_CHAINS ?= $(if $(RELEASE_ECO),$(LAYOUT_REPORTS)/scan_chains_eco.rpt,$(PNR_REPORTS)/scan_chains_cts.rpt)
SIGNOFF_PARASITICS ?= build/signoff/$(TOP)$(if $(RELEASE_ECO),_$(RELEASE_ECO))/parasitics
SRAM_CLOCK_LEAD_FF := 45
# skew lost after CRPR by the worst setup path at SS, and by each of the ten worst
SETUP_SKEW_MAX_SS := 10
SETUP_SKEW_MAX_TEN_SS := 15
# the clock plan holds each core gated tree and the core's ungated registers
# to the gated mean within 15 ps at SS and 10 ps at FF
CLOCK_PLAN_TOLERANCE_SS := 15
CLOCK_PLAN_TOLERANCE_FF := 10
CLOCK_GATED_SPREAD_MAX ?=
TIMER ?= sta

.PHONY: fourstate fourstate-netlist netlist-check scan-shift loop-report clock-report hold-report checks \
  revision-check-ci spare-check-ci

fourstate:
	$(PYTHON) scripts/fourstate.py --simulator '$(FOURSTATE_SIM)' --out $(CHECKS_DIR)/fourstate_rtl

fourstate-netlist: $(FINAL_NETLIST)
	$(PYTHON) scripts/fourstate.py --simulator '$(FOURSTATE_SIM)' --netlist $< --out $(CHECKS_DIR)/fourstate_netlist

netlist-check: $(FINAL_NETLIST)
	$(PYTHON) scripts/check_netlist.py $<

scan-shift: $(FINAL_NETLIST) $(SCAN_CHAINS)
	$(PYTHON) scripts/scan_shift.py $< --chains $(SCAN_CHAINS) --simulator '$(FOURSTATE_SIM)' --out $(CHECKS_DIR)/scan_shift

loop-report: $(CHECKS_DIR)/acc_loop_SS.rpt $(CHECKS_DIR)/acc_loop_FF.rpt

clock-report: $(CHECKS_DIR)/clocks_SS.rpt $(CHECKS_DIR)/clocks_FF.rpt

$(CHECKS_DIR)/acc_loop_%.rpt: $(FINAL_NETLIST) $(FUNC_SDC) scripts/acc_loop_slack.tcl scripts/timing_setup.tcl
	@mkdir -p $(@D)
	NETLIST=$< SDC=$(FUNC_SDC) SPEF=$(SIGNOFF_PARASITICS)/$*.spef CORNER=$* LIBERTY="$(call corner_libs,$*)" \
	  $(TIMER) -no_init -exit scripts/acc_loop_slack.tcl > $@.log 2>&1 || { tail -30 $@.log; exit 1; }
	mv $@.log $@

$(CHECKS_DIR)/clocks_%.rpt: $(FINAL_NETLIST) $(FUNC_SDC) scripts/clock_report.tcl scripts/timing_setup.tcl
	@mkdir -p $(@D)
	NETLIST=$< SDC=$(FUNC_SDC) SPEF=$(SIGNOFF_PARASITICS)/$*.spef CORNER=$* LIBERTY="$(call corner_libs,$*)" \
	  SRAM_LEAD=$(if $(filter FF,$*),$(SRAM_CLOCK_LEAD_FF)) SKEW_MAX=$(if $(filter SS,$*),$(SETUP_SKEW_MAX_SS)) \
	  SKEW_MAX_TEN=$(if $(filter SS,$*),$(SETUP_SKEW_MAX_TEN_SS)) \
	  GATED_SPREAD_MAX=$(CLOCK_GATED_SPREAD_MAX) PLAN_TOLERANCE=$(CLOCK_PLAN_TOLERANCE_$*) \
	  GATE_TABLE=$(CHECKS_DIR)/clock_trees_$*.tsv \
	  $(TIMER) -no_init -exit scripts/clock_report.tcl > $@.log 2>&1 || { tail -30 $@.log; exit 1; }
	mv $@.log $@

# Hold cells by cause at FF, from the worst hold path at every endpoint that a
# cell serves, in func and, for scan inputs, in shift. Both sessions read the
# shift views' sequential libraries, whose clock gates pass the clock with
# scan_en held high. HOLD_EDIT names a sed script that spoils the functional
# path table first, to show that the report fails.
SHIFT_SDC := constraints/shift.sdc
HOLD_EDIT ?=
HOLD_PATHS = $(CHECKS_DIR)/hold_paths_FF
HOLD_REPORT = $(CHECKS_DIR)/hold_FF$(if $(HOLD_EDIT),_$(basename $(notdir $(HOLD_EDIT))))

hold-report: $(HOLD_PATHS)_func.tsv $(HOLD_PATHS)_shift.tsv scripts/hold_report.py $(HOLD_EDIT)
	$(if $(HOLD_EDIT),sed -f $(HOLD_EDIT) $(HOLD_PATHS)_func.tsv > $(HOLD_REPORT).tsv)
	$(PYTHON) scripts/hold_report.py $(FINAL_NETLIST) --corner FF --out $(HOLD_REPORT).rpt \
	  --func $(if $(HOLD_EDIT),$(HOLD_REPORT).tsv,$(HOLD_PATHS)_func.tsv) --shift $(HOLD_PATHS)_shift.tsv

$(CHECKS_DIR)/hold_paths_%.tsv: $(FINAL_NETLIST) $(FUNC_SDC) $(SHIFT_SDC) scripts/hold_report.tcl \
    scripts/timing_setup.tcl $(HANDOFF_SEQ_LIBS)
	@mkdir -p $(@D)
	NETLIST=$< SDC=$(if $(filter %_shift,$*),$(SHIFT_SDC),$(FUNC_SDC)) MODE=$(lastword $(subst _, ,$*)) \
	  SPEF=$(SIGNOFF_PARASITICS)/$(firstword $(subst _, ,$*)).spef CORNER=$(firstword $(subst _, ,$*)) \
	  LIBERTY="$(call handoff_libs,shift_$(if $(filter SS_%,$*),ss,ff))" OUTPUT=$@ \
	  $(TIMER) -no_init -exit scripts/hold_report.tcl > $@.log 2>&1 || { tail -30 $@.log; exit 1; }

# power at the workload by unit and by class, from the folder of a sign-off run
# with the power and ir checks. The report adds the power in the chip that runs
# clk at POWER_CHIP_PERIOD_NS, and checks the drop runs against the power run.
# POWER_EDIT names a sed script that spoils the instance table first, and
# POWER_IR_EDIT one that spoils the pin voltages of the drop runs, to show that
# the report fails.
POWER_DIR ?= build/signoff/$(TOP)
POWER_EDIT ?=
POWER_IR_EDIT ?=
POWER_CHIP_PERIOD_NS ?= 0.888888
POWER_REPORT = $(CHECKS_DIR)/power_$(notdir $(POWER_DIR))$(foreach edit,$(POWER_EDIT) $(POWER_IR_EDIT),_$(basename $(notdir $(edit))))

.PHONY: power-report

power-report:
	@mkdir -p $(CHECKS_DIR)
	$(if $(POWER_EDIT),sed -f $(POWER_EDIT) $(POWER_DIR)/power/instances.tsv > $(POWER_REPORT).tsv)
	$(if $(POWER_IR_EDIT),rm -rf $(POWER_REPORT).ir && mkdir $(POWER_REPORT).ir && \
	  for table in $(POWER_DIR)/ir/*.voltage.csv; do \
	    ln -s $$(realpath $${table%.voltage.csv}.tcl) $(POWER_REPORT).ir/ && \
	    sed -f $(POWER_IR_EDIT) $$table > $(POWER_REPORT).ir/$$(basename $$table) || exit 1; \
	  done)
	$(PYTHON) scripts/power_report.py $(POWER_DIR) --config $(SIGNOFF_CONFIG) \
	  --chip-period-ns $(POWER_CHIP_PERIOD_NS) $(if $(POWER_EDIT),--instances $(POWER_REPORT).tsv) \
	  $(if $(POWER_IR_EDIT),--ir-dir $(POWER_REPORT).ir) --out $(POWER_REPORT).rpt

# inverters behind the flip-flops of a netlist, by unit and by load, which
# fails on a netlist it cannot read or one without flip-flops
INVERTER_NETLIST ?= build/synth/$(TOP).v
INVERTER_REPORT = $(CHECKS_DIR)/flop_inverters_$(basename $(notdir $(INVERTER_NETLIST))).rpt

.PHONY: inverter-report

inverter-report: $(INVERTER_NETLIST)
	$(PYTHON) scripts/flop_inverters.py $< --out $(INVERTER_REPORT)

# testbench vectors against those of the previous release, whose build commit
# CASE_DIFF_BASE names: release 2.1, built from 8d7c8ff, a metal-only ECO whose
# vectors are its rtl.patch, CASE_DIFF_BASE_PATCH, applied to that commit's.
# CASE_DIFF_EDIT names a sed script that spoils a copy of CASE_DIFF_FILE
# first, to show that the comparison fails.
CASE_DIFF_BASE ?= 8d7c8ff
CASE_DIFF_BASE_PATCH ?= eco/full/rtl.patch
CASE_DIFF_EDIT ?=
CASE_DIFF_FILE ?= smoke.rec
CASE_DIFF_DIR = $(CHECKS_DIR)/case_diff$(if $(CASE_DIFF_EDIT),_$(basename $(notdir $(CASE_DIFF_EDIT))))

.PHONY: case-diff

case-diff:
	@mkdir -p $(CASE_DIFF_DIR)
	cases=tests/cases; \
	  if [ -n "$(CASE_DIFF_EDIT)" ]; then \
	    cases=$(CASE_DIFF_DIR)/cases; rm -rf $$cases; mkdir -p $$cases; \
	    cp tests/cases/*.cmd tests/cases/*.rec tests/cases/*.cand $$cases/ || exit 1; \
	    sed -f $(CASE_DIFF_EDIT) tests/cases/$(CASE_DIFF_FILE) > $$cases/$(CASE_DIFF_FILE) || exit 1; \
	  fi; \
	  $(PYTHON) scripts/case_diff.py --base $(CASE_DIFF_BASE) \
	    $(if $(CASE_DIFF_BASE_PATCH),--base-patch $(CASE_DIFF_BASE_PATCH)) --cases $$cases \
	    > $(CASE_DIFF_DIR)/report.txt 2>&1; \
	  status=$$?; cat $(CASE_DIFF_DIR)/report.txt; exit $$status

# Every bench run of design.json again on the RTL in the simulator, at most
# four at a time, with clk at 888.888 ps. Every locked case must pass at that
# period as well as at the 800 ps that sign-off's bench applies.
# BENCH_888_EDIT names a sed script that spoils a copy of BENCH_888_FILE
# first, to show that a run fails.
BENCH_888_PERIOD_NS := 0.888888
BENCH_888_JOBS ?= 4
BENCH_888_EDIT ?=
BENCH_888_FILE ?= smoke.rec
BENCH_888_DIR = $(CHECKS_DIR)/bench_888$(if $(BENCH_888_EDIT),_$(basename $(notdir $(BENCH_888_EDIT))))

.PHONY: bench-888

bench-888:
	@mkdir -p $(BENCH_888_DIR)
	root=.; \
	  if [ -n "$(BENCH_888_EDIT)" ]; then \
	    root=$(BENCH_888_DIR)/root; cases=$$root/tests/cases; rm -rf $$root; mkdir -p $$cases; \
	    cp tests/cases/*.cmd tests/cases/*.rec tests/cases/*.cand $$cases/ || exit 1; \
	    sed -f $(BENCH_888_EDIT) tests/cases/$(BENCH_888_FILE) > $$cases/$(BENCH_888_FILE) || exit 1; \
	    if cmp -s tests/cases/$(BENCH_888_FILE) $$cases/$(BENCH_888_FILE); then \
	      echo "BENCH RUNS FAIL: $(BENCH_888_EDIT) leaves $(BENCH_888_FILE) as it was"; exit 1; fi; \
	  fi; \
	  $(PYTHON) scripts/bench_runs.py --simulator '$(BENCH_SIM)' --period-ns $(BENCH_888_PERIOD_NS) \
	    --jobs $(BENCH_888_JOBS) --root $$root --out $(BENCH_888_DIR)

# Each step runs whatever the others gave, and every part of a step runs
# whatever its other parts gave (the clock report's FF half after a failing
# SS half, as in r26 and r27). The run ends with a line for each step and one
# for the whole.
define run_steps
@passed=0; failed=0; summary=; \
for step in $(1); do \
  if $(MAKE) -k --no-print-directory $$step; then result=PASS; passed=$$((passed + 1)); \
  else result=FAIL; failed=$$((failed + 1)); fi; \
  summary="$$summary $$step=$$result"; \
done; \
echo; for entry in $$summary; do printf '%-28s %s\n' "$${entry%=*}" "$${entry##*=}"; done; \
if [ $$failed -eq 0 ]; then overall=PASS; else overall=FAIL; fi; \
printf '%-28s %s\n' "$(2)" $$overall; \
echo "$$passed passed, $$failed failed"; test $$failed -eq 0
endef

# the project's checks of the final layout and its views
CHECKS := $(if $(RELEASE_ECO),base-layout-check) fourstate fourstate-netlist netlist-check scan-shift loop-report clock-report hold-report power-report inverter-report \
  handoff-sdc-check views-readback lef-pin-check views-manifest-check revision-check spare-check

checks:
	$(call run_steps,$(CHECKS),checks)

# Where an ECO is shipped, the main layout must stay the layout that the ECO
# was made on, so its DEF is hashed and compared with the committed digest. BASE_LAYOUT_EDIT
# names a sed script that spoils a copy of the DEF first, to show that the
# check fails.
BASE_LAYOUT_DIGEST := runs/base_layout.md5
BASE_LAYOUT_EDIT ?=
BASE_LAYOUT_CHECK_DIR = $(CHECKS_DIR)/base_layout$(if $(BASE_LAYOUT_EDIT),_$(basename $(notdir $(BASE_LAYOUT_EDIT))))

.PHONY: base-layout-check

base-layout-check: $(PNR_RESULTS)/6_final.def $(BASE_LAYOUT_DIGEST) $(BASE_LAYOUT_EDIT)
	@mkdir -p $(BASE_LAYOUT_CHECK_DIR)
	@def=$(PNR_RESULTS)/6_final.def; \
	  if [ -n "$(BASE_LAYOUT_EDIT)" ]; then \
	    def=$(BASE_LAYOUT_CHECK_DIR)/6_final.def; sed -f $(BASE_LAYOUT_EDIT) $(PNR_RESULTS)/6_final.def > $$def || exit 1; \
	  fi; \
	  built=$$(md5sum < $$def | cut -d' ' -f1); \
	  committed=$$(sed -n 's/^\([0-9a-f]\{32\}\) .*/\1/p' $(BASE_LAYOUT_DIGEST)); \
	  if [ -z "$$committed" ]; then echo "BASE LAYOUT FAIL: no digest in $(BASE_LAYOUT_DIGEST)"; exit 1; fi; \
	  if [ "$$built" = "$$committed" ]; then echo "BASE LAYOUT PASS: $$def is $$built"; \
	  else echo "BASE LAYOUT FAIL: $$def is $$built, $(BASE_LAYOUT_DIGEST) gives $$committed"; exit 1; fi

# checks of the placed netlist in CI
netlist-check-ci:
	$(MAKE) --no-print-directory netlist-check scan-shift FINAL_NETLIST=$(FLOW_NETLIST) \
	  SCAN_CHAINS=$(PNR_REPORTS)/scan_chains.rpt

# the revision ties and spares of the stages that CI builds
revision-check-ci:
	$(MAKE) --no-print-directory revision-check REVISION_STAGES="2_1_floorplan 2_floorplan 3_3_place_gp"

spare-check-ci:
	$(MAKE) --no-print-directory spare-check SPARE_STAGES=3_place

# continuous integration
CI_STEPS := lint model-test bench bench-888 mutants coverage case-diff fourstate synth place-ci equivalence-layout early \
  floorplan-check netlist-check-ci revision-check-ci spare-check-ci

ci:
	$(call run_steps,$(CI_STEPS),ci)

# Whole sign-off, outside CI, with SIGNOFF_FLAGS = --record after a change
# that moves the figures and --release for a release. The main layout is
# signed off first, then each ECO is built on it and signed off in its own
# configuration. The views come from the shipped layout, and the project's
# checks read the parasitics of its sign-off run, so they come last.
SIGNOFF_FLAGS ?=
ECO_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)

.PHONY: signoff signoff-run checks netlist-check-ci revision-check-ci spare-check-ci

signoff: synth place final gds
	$(call run_steps,signoff-run $(ECOS:%=eco-signoff-%) views bench-888 $(CHECKS),signoff)

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j 4 $(SIGNOFF_FLAGS)

# An ECO has its own sign-off configuration, signoff/garwolin_bmt_NAME.toml.
# With an rtl.patch its design file is the copy's, written here with every
# path leading into the copy, so that sign-off reads the patched RTL and
# tests while the locked files are still compared in place.
ECO_CONFIG ?= signoff/garwolin_bmt_$(ECO).toml
ECO_SIGNOFF_DIR = build/signoff/garwolin_bmt_$(ECO)
ECO_DESIGN = $(if $(ECO_RTL_PATCH),$(ECO_BUILD)/design.json)
ECO_STEPS := equivalence-eco eco-signoff-run eco-report eco-revision-check eco-spare-check eco-scan-shift

.PHONY: equivalence-eco eco-signoff eco-signoff-run eco-report eco-revision-check eco-spare-check eco-scan-shift

$(ECO_BUILD)/design.json: $(ECO_TREE)/applied eco/design.py
	$(PYTHON) eco/design.py $(ECO_TREE) --out $@

# the patch on the main layout's netlist, against the patched RTL
equivalence-eco: eco-name $(ECO_NETLIST) $(ECO_SYNTH)
ifneq ($(ECO_RTL_PATCH),)
	$(eco_tree_make) equivalence EQUIVALENCE_NETLIST=$(abspath $(ECO_NETLIST)) EQUIVALENCE_NAME=eco$(ECO_CASE)
else
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_NETLIST=$(ECO_NETLIST) EQUIVALENCE_NAME=$(ECO_VARIANT)$(ECO_CASE)
endif

eco-signoff: eco
	$(call run_steps,$(ECO_STEPS),eco $(ECO))

eco-signoff-%:
	$(MAKE) --no-print-directory eco-signoff ECO=$*

eco-signoff-run: eco-name $(ECO_DEF) $(ECO_GDS) $(ECO_SYNTH) $(ECO_DESIGN) $(ECO_CONFIG)
	signoff run $(ECO_CONFIG) -j 4 --out $(ECO_SIGNOFF_DIR) $(ECO_SIGNOFF_FLAGS)

# The ECO's report takes its figures from the frozen check of the ECO's
# sign-off run, and is written whatever that check gave.
ECO_REPORT = $(ECO_REPORTS)/eco_report.txt

eco-report: eco-name $(PNR_RESULTS)/6_final.def $(ECO_DEF) $(ECO_LISTING) eco/report.py
	$(PYTHON) eco/report.py --base $(PNR_RESULTS)/6_final.def --eco $(ECO_DEF) --patch $(ECO_LISTING) \
	  --frozen $(ECO_SIGNOFF_DIR)/report.json --out $(ECO_REPORT).new
	mv $(ECO_REPORT).new $(ECO_REPORT)

eco-revision-check: eco-name eco-tree
	$(MAKE) --no-print-directory revision-check REVISION_STAGES= REVISION_ECO_STAGES=6_final \
	  REVISION_CHECK_DIR=build/checks/revision_$(ECO_VARIANT)

eco-spare-check: eco-name
	$(MAKE) --no-print-directory spare-check SPARE_STAGES= SPARE_ECO_STAGES=6_final \
	  SPARE_CHECK_DIR=build/checks/spares_$(ECO_VARIANT)

# every chain of the ECO layout, as its metal stage traced them
eco-scan-shift: eco-name $(ECO_FINAL_NETLIST) $(ECO_SCAN_CHAINS)
	$(MAKE) --no-print-directory scan-shift FINAL_NETLIST=$(ECO_FINAL_NETLIST) SCAN_CHAINS=$(ECO_SCAN_CHAINS) \
	  CHECKS_DIR=build/checks/$(ECO_VARIANT)
