GATESYN ?= gatesyn
EQCHECK ?= eqcheck
LAYPNR ?= laypnr
POPPY ?= poppy
VERILATOR ?= verilator

# the layout flow runs OpenROAD's scripts and the stock flow on the router
OPENROAD_EXE := $(shell command -v $(LAYPNR))

TOOL_THREADS ?= 4
TOOL_VERSIONS := $(shell $(GATESYN) --version; $(EQCHECK) --version; $(VERILATOR) --version)

# slow-corner libraries, as synthesis and the equivalence check read them
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(foreach vt,LVT SLVT,\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(ASAP7_LIB_DIR)/fakeram7_64x256.lib \
  $(ASAP7_LIB_DIR)/fakeram7_64x28.lib

# lint
LINT_CELLS := tools/lint_cells.sv macros/fakeram7_64x256.sv macros/fakeram7_64x28.sv
define run_lint
$(GATESYN) lint --top $(TOP) --rules chip --portable --empty-blackboxes \
  $(addprefix --ours ,$(LINT_CELLS)) $(RTL)
$(VERILATOR) --lint-only --top-module $(TOP) $(LINT_CELLS) $(RTL)
endef

# synthesis: netlist, reports and equivalence hints into $(1)
SYNTH_SCRIPT := tools/synth.tcl
define run_synth
$(GATESYN) $(SYNTH_SCRIPT) $(1) $(FUNC_SDC) $(RTL) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
grep -E "FLOW-04[0-6]|PROOF-001|SEQ-011|SLVT share" $(1)/synth.log
endef

# equivalence, in a real folder $(1) with its inputs one level below. scan_out
# is taken off both sides, since the RTL ties it low and the layout drives it
# from the chains
EQUIVALENCE_JOB := tools/eqcheck_job.yaml
EQUIVALENCE_LIBS := $(SLOW_LIBS) $(foreach group,INVBUF_RVT_SS_nldm_220122.lib.gz SIMPLE_RVT_SS_nldm_211120.lib.gz \
  AO_RVT_SS_nldm_211120.lib.gz OA_RVT_SS_nldm_211120.lib.gz SEQ_RVT_SS_nldm_220123.lib,$(ASAP7_LIB_DIR)/asap7sc7p5t_$(group))
LIBERTY_LIST := $(shell echo $(EQUIVALENCE_LIBS) | sed 's/ /, /g')
define run_equivalence
rm -rf $(1) && mkdir -p $(1)/ref $(1)/net
$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(EQUIVALENCE_LIBS)) --remove-port scan_out \
  --findings $(1)/ref/findings.txt -o $(1)/ref/$(TOP).v $(RTL) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
python3 tools/strip_ports.py $(2) $(1)/net/$(TOP).v scan_out
cp -r $(3) $(1)/hints
sed -e 's|@TOP@|$(TOP)|g' -e 's|@LIBERTY@|$(LIBERTY_LIST)|' \
  -e 's|@THREADS@|$(TOOL_THREADS)|' $(EQUIVALENCE_JOB) > $(1)/job.yaml
cd $(1) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; tail -3 $(1)/run.log; exit $$status
endef

# four-state simulator for the reset check and the scan shift; the scripts fill in {files} and {top}
FOURSTATE_SIM = $(POPPY) sim -f {files} --top {top} --threads 2 --seed 1 -nospecify

# simulator for the project's own bench runs; the script fills in {files}, {top} and {plusargs}
BENCH_SIM = $(POPPY) sim -f {files} --top {top} {plusargs} --timescale 1ns/1ps --threads 1 --build-threads 1 \
  --seed 1 --error-exit 1 -nospecify

# the tool's own names for the equivalence targets
.PHONY: eqcheck eqcheck-layout
eqcheck: equivalence
eqcheck-layout: equivalence-layout
