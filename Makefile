TOP := garwolin_bmt
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/func.sdc
FLOW_SDC := constraints/flow.sdc
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_RUN := signoff run $(SIGNOFF_CONFIG) -j 4
.DEFAULT_GOAL := all

include tools/tools.mk
include flow/flow.mk

.PHONY: all lint model-test bench mutants coverage synth equivalence equivalence-layout equivalence-eco early early-synth \
        floorplan-check ci signoff
.DELETE_ON_ERROR:

all: synth

# a stamp is rewritten only when the content of its inputs changes, so a stage
# is redone for new content and never for a new date alone
stamp = $(strip $(shell mkdir -p build/stamps; f=build/stamps/$(1); \
  { sha256sum /dev/null $(sort $(2)); echo '$(3)'; } > $$f.new 2>&1; \
  if cmp -s $$f.new $$f; then rm $$f.new; else mv $$f.new $$f; fi; echo $$f))

SIGNOFF_INPUTS := design.json $(SIGNOFF_CONFIG) signoff/$(TOP).limits.toml $(wildcard signoff/pending)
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
FINAL_NETLIST ?= $(PNR_RESULTS)/6_final.v
SCAN_CHAINS ?= $(PNR_REPORTS)/scan_chains_cts.rpt
SIGNOFF_PARASITICS ?= build/signoff/$(TOP)/parasitics
SRAM_CLOCK_LEAD_FF := 45
TIMER ?= sta

.PHONY: fourstate fourstate-netlist netlist-check scan-shift loop-report clock-report checks revision-check-ci \
  spare-check-ci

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
	  SRAM_LEAD=$(if $(filter FF,$*),$(SRAM_CLOCK_LEAD_FF)) \
	  $(TIMER) -no_init -exit scripts/clock_report.tcl > $@.log 2>&1 || { tail -30 $@.log; exit 1; }
	mv $@.log $@

# power at the workload by unit and by class, from the folder of a sign-off run
# with the power check. POWER_EDIT names a sed script that spoils its instance
# table first, to show that the report fails.
POWER_DIR ?= build/signoff/$(TOP)
POWER_EDIT ?=
POWER_REPORT = $(CHECKS_DIR)/power_$(notdir $(POWER_DIR))$(if $(POWER_EDIT),_$(basename $(notdir $(POWER_EDIT))))

.PHONY: power-report

power-report:
	@mkdir -p $(CHECKS_DIR)
	$(if $(POWER_EDIT),sed -f $(POWER_EDIT) $(POWER_DIR)/power/instances.tsv > $(POWER_REPORT).tsv)
	$(PYTHON) scripts/power_report.py $(POWER_DIR) --config $(SIGNOFF_CONFIG) \
	  $(if $(POWER_EDIT),--instances $(POWER_REPORT).tsv) --out $(POWER_REPORT).rpt

# testbench vectors against those of the previous release, whose build commit
# CASE_DIFF_BASE names: release 1.3, built from 319899f. CASE_DIFF_EDIT names a
# sed script that spoils a copy of CASE_DIFF_FILE first, to show that the
# comparison fails.
CASE_DIFF_BASE ?= 319899f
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
	  $(PYTHON) scripts/case_diff.py --base $(CASE_DIFF_BASE) --cases $$cases \
	    > $(CASE_DIFF_DIR)/report.txt 2>&1; \
	  status=$$?; cat $(CASE_DIFF_DIR)/report.txt; exit $$status

checks: fourstate fourstate-netlist netlist-check scan-shift loop-report clock-report \
  handoff-sdc-check views-readback lef-pin-check views-manifest-check revision-check spare-check

# checks of the placed netlist in CI
netlist-check-ci:
	$(MAKE) --no-print-directory netlist-check scan-shift FINAL_NETLIST=$(FLOW_NETLIST) \
	  SCAN_CHAINS=$(PNR_REPORTS)/scan_chains.rpt

# the revision ties and spares of the stages that CI builds
revision-check-ci:
	$(MAKE) --no-print-directory revision-check REVISION_STAGES="2_1_floorplan 2_floorplan 3_3_place_gp" \
	  REVISION_ECO_STAGES=

spare-check-ci:
	$(MAKE) --no-print-directory spare-check SPARE_STAGES=3_place SPARE_ECO_STAGES=

# continuous integration
CI_STEPS := lint model-test bench mutants coverage case-diff fourstate synth place-ci equivalence-layout early \
  floorplan-check netlist-check-ci revision-check-ci spare-check-ci

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# The ECO's report takes its figures from the frozen check of a sign-off run,
# and is written even when that check fails, which then fails it.
ECO_REPORT = $(ECO_REPORTS)/eco_report.txt
eco_report = $(PYTHON) eco/report.py --base $(BASE_DEF) --eco $(ECO_DEF) --patch $(ECO_LISTING) \
  --frozen $(1)/report.json --out $(ECO_REPORT).new && mv $(ECO_REPORT).new $(ECO_REPORT)

# whole sign-off, outside CI, with SIGNOFF_FLAGS = --record after a change
# that moves the figures and --release for a release. The base layout is
# built from the committed netlist and the ECO variant from it, and sign-off
# reads the ECO variant. The project's checks read sign-off's parasitics, so
# they follow its run, and all of them run even when the first fails.
SIGNOFF_FLAGS ?=

signoff: synth place $(BASE_DEF) eco-metal views
	status=0; signoff run $(SIGNOFF_CONFIG) -j 4 $(SIGNOFF_FLAGS) || status=1; \
	$(call eco_report,build/signoff/$(TOP)) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status

# the ECO's report alone, from a run of the frozen check
ECO_FROZEN_DIR = build/signoff/eco_frozen

.PHONY: eco-report

eco-report: $(BASE_DEF) $(ECO_DEF) $(ECO_GDS) $(ECO_LISTING) eco/report.py $(SIGNOFF_INPUTS)
	status=0; $(SIGNOFF_RUN) --only frozen --out $(ECO_FROZEN_DIR) || status=1; \
	  $(call eco_report,$(ECO_FROZEN_DIR)) || status=1; \
	  exit $$status
