# Tool commands and options for the make flow

THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# Synthesis: gatesyn on the slow libraries of every threshold flavour, SRAM views last
SYNTH_EXE := gatesyn
SYNTH_VT := L SL R
SYNTH_LIBS := $(foreach vt,$(SYNTH_VT),\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
SYNTH_DONT_USE := SDF* ICG* DFFHQx4* DFFLQx4*
SYNTH_EFFORT ?= medium
SYNTH_COMMAND = SYNTH_RESULTS=$(RESULTS) SYNTH_THREADS=$(THREADS) SYNTH_LIBS="$(SYNTH_LIBS)" \
  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_TOP=$(TOP) SYNTH_SOURCES="$(RTL_FILES)" \
  SYNTH_INCLUDES="$(RTL_INCLUDES)" SYNTH_SDC=$(FUNC_SDC) SYNTH_EFFORT=$(SYNTH_EFFORT) \
  $(SYNTH_EXE) tools/synth.tcl

# Place and route: the stock flow's scripts run in laypnr. The stock flow names several steps as goals of one
# make, so it runs with -j1 to keep them in order under a parallel make.
PNR_EXE := /usr/local/bin/laypnr
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(BUILD) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS)
PNR_SCRIPT = $(PNR_EXE) -no_splash -threads $(THREADS) -exit

# Clock tree: laypnr's tree builder spends skew on timing unless -max_skew bounds it (ps)
export CTS_ARGS := -sink_clustering_enable -repair_clock_nets -max_skew 30

# Sign-off
SIGNOFF := signoff

# Equivalence: eqcheck proves the routed netlist equal to a reference of the RTL
EQUIV_BUDGET_S ?= 1800
EQUIV_COMMAND = EQUIV_DIR=$(EQUIV_FOLDER) EQUIV_NETLIST=$(EQUIV_INPUT) \
  EQUIV_HINTS=$(RESULTS)/synth_stages EQUIV_LIBS="$(SYNTH_LIBS)" EQUIV_TOP=$(TOP) \
  EQUIV_SOURCES="$(RTL_FILES)" EQUIV_INCLUDES="$(RTL_INCLUDES)" EQUIV_CLOCKS="clk apb_pclk" \
  EQUIV_THREADS=$(THREADS) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) EQUIV_JOB=tools/equiv.yaml tools/equiv.sh

# Mutant proof: eqcheck proves the CDF lookup with the surviving mutant equal to the original after a
# reset of MUTANT_RESET_TICKS cycles with hold low, and must find the difference of a live slope bit
MUTANT_BUDGET_S ?= 600
MUTANT_RESET_TICKS ?= 3
MUTANT_PROOF_COMMAND = MUTANT_DIR=$(MUTANT_FOLDER) MUTANT_TOP=edec_cdf_pwl MUTANT_RTL=rtl \
  MUTANT_SOURCES=rtl/edec_clock_gate.sv MUTANT_GENERATOR=tests/cases/mutant_cdf_slope.tcl \
  MUTANT_LIBS="$(SYNTH_LIBS)" MUTANT_DONT_USE="$(SYNTH_DONT_USE)" MUTANT_PERIOD_PS=741 \
  MUTANT_RESET_TICKS=$(MUTANT_RESET_TICKS) MUTANT_THREADS=$(THREADS) MUTANT_BUDGET_S=$(MUTANT_BUDGET_S) \
  MUTANT_JOB=tools/mutant_proof.yaml tools/mutant_proof.sh

# Synthesized area by unit: gatesyn with every module kept as a group of cells (tools/area_units.tcl), and
# the table of tools/area_units.py. UNITS_ROOT names another checkout (a worktree of an older commit) whose
# RTL, file list and functional constraints are read instead; the script and the settings stay these.
UNITS_ROOT ?= .
UNITS_DIR ?= build/area-units
UNITS_FILES = $(shell cd $(UNITS_ROOT) && $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
UNITS_INCLUDES = $(shell cd $(UNITS_ROOT) && $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["inc"]))')
SCAN_UPLIFT_UM2 := 0.0729

.PHONY: area-units
area-units:
	@rm -rf $(UNITS_DIR) && mkdir -p $(UNITS_DIR)
	cd $(UNITS_ROOT) && UNITS_RESULTS=$(abspath $(UNITS_DIR)) SYNTH_THREADS=$(THREADS) SYNTH_LIBS="$(SYNTH_LIBS)" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_TOP=$(TOP) SYNTH_SOURCES="$(UNITS_FILES)" \
	  SYNTH_INCLUDES="$(UNITS_INCLUDES)" SYNTH_SDC=$(FUNC_SDC) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  $(SYNTH_EXE) $(abspath tools/area_units.tcl) > $(abspath $(UNITS_DIR))/units.log 2>&1
	$(PYTHON) tools/area_units.py $(UNITS_DIR)/units_cells.txt --scan-uplift $(SCAN_UPLIFT_UM2) \
	  --csv $(UNITS_DIR)/units.csv --title "Synthesized area by unit, RTL of $$(git -C $(UNITS_ROOT) rev-parse --short HEAD)$$(git -C $(UNITS_ROOT) diff --quiet HEAD -- rtl || echo ' with changes')" \
	  | tee $(UNITS_DIR)/units.txt
