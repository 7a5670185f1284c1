# Kunzum-EDEC

TOP := edec
BUILD := build/flow
RESULTS := $(BUILD)/results/asap7/$(TOP)/base
REPORTS := $(BUILD)/reports/asap7/$(TOP)/base
HASHES := $(BUILD)/hashes
PYTHON ?= python3

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_INCLUDES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["inc"]))')
RTL_HEADERS := $(foreach dir,$(RTL_INCLUDES),$(wildcard $(dir)/*.svh))
SDC_FILES := $(wildcard constraints/*.sdc)
FUNC_SDC := constraints/edec_func.sdc
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/scan_swap.tcl flow/macro_place.tcl flow/pins.tcl flow/pdn.tcl
PLACE_SCRIPTS := flow/slices.tcl flow/slices_release.tcl flow/scan_stitch.tcl flow/place_repair.tcl flow/report_place.tcl \
  flow/report_array.tcl

include tools/tools.mk

.PHONY: all synth floorplan place equiv equiv-fault picture early check-floorplan check-floorplan-fault model model-check bench mutants ci clean FORCE
all: place

# Stage input hashes. A hash file is rewritten only when its content changes, so a stage is redone
# when the content of its inputs changes, whatever their dates.
define update_hash
	@mkdir -p $(HASHES)
	@{ $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(notdir $(basename $@)) changed"; fi
endef

$(HASHES)/synth.hash: FORCE
	$(call update_hash,sha256sum design.json $(RTL_FILES) $(RTL_HEADERS) $(SDC_FILES) tools/synth.tcl tools/tools.mk)

$(HASHES)/floorplan.hash: $(RESULTS)/1_2_yosys.v FORCE
	$(call update_hash,sha256sum $(RESULTS)/1_2_yosys.v $(SDC_FILES) flow/config.mk $(FLOORPLAN_SCRIPTS) tools/tools.mk)

$(HASHES)/place.hash: $(RESULTS)/2_floorplan.def FORCE
	$(call update_hash,cat $(HASHES)/floorplan.hash; sha256sum $(PLACE_SCRIPTS))

# Synthesis
synth: $(RESULTS)/1_2_yosys.v

$(RESULTS)/1_2_yosys.v: $(HASHES)/synth.hash
	@mkdir -p $(RESULTS)
	@echo "Synthesis of $(TOP), log in $(RESULTS)/synth.log"
	@$(SYNTH_COMMAND) > $(RESULTS)/synth.log 2>&1
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	@tail -n 12 $(RESULTS)/synth.log

# Floorplan: outline, scan flops, macros, pins, taps and grid
floorplan: $(RESULTS)/2_floorplan.def

$(RESULTS)/2_floorplan.def: $(HASHES)/floorplan.hash
	$(ORFS) do-1_synth do-floorplan
	ODB=$(RESULTS)/2_floorplan.odb DEF=$@ $(PNR_SCRIPT) flow/write_def.tcl

# Placement, with the chains stitched after global placement
place: $(RESULTS)/3_place.def

$(RESULTS)/3_place.def: $(HASHES)/place.hash
	$(ORFS) do-place
	ODB=$(RESULTS)/3_place.odb DEF=$@ $(PNR_SCRIPT) flow/write_def.tcl
	@head -n 4 $(REPORTS)/3_place_timing.rpt

# Netlist of the placed design, and a copy without the scan outputs for the equivalence check
$(RESULTS)/3_place.v: $(RESULTS)/3_place.def
	ODB=$(RESULTS)/3_place.odb NETLIST=$@ FUNCTIONAL_NETLIST=$(RESULTS)/3_place_functional.v \
	  $(PNR_SCRIPT) flow/write_netlist.tcl

# Equivalence of the placed netlist with the RTL
EQUIV_FOLDER := $(BUILD)/equiv
EQUIV_INPUT := $(RESULTS)/3_place_functional.v

equiv: $(RESULTS)/3_place.v
	$(EQUIV_COMMAND)

# The check must fail on a netlist with an inverted output
equiv-fault: EQUIV_FOLDER := $(BUILD)/faults/equiv
equiv-fault: EQUIV_INPUT := $(BUILD)/faults/inverted_output.v
equiv-fault: $(RESULTS)/3_place.v
	tclsh tests/cases/equiv_invert_output.tcl $(RESULTS)/3_place_functional.v $(EQUIV_INPUT)
	@if $(EQUIV_COMMAND) > $(BUILD)/faults/inverted_output.log 2>&1; then \
	  echo "FAULT NOT CAUGHT: the check passed an inverted output"; exit 1; fi
	@grep -E "Verdict|EQUIVALENCE" $(BUILD)/faults/inverted_output.log
	@grep -q "NOT-EQUIVALENT" $(BUILD)/faults/inverted_output.log && echo "Fault caught: inverted output"

# Layout picture for the README, drawn by OpenROAD without a display
OPENROAD ?= openroad

picture: $(RESULTS)/3_place.def
	PLATFORM_DIR=$(PLATFORM_DIR) PLACED_DEF=$< PICTURE=runs/edec_placed.png PICTURE_WIDTH=800 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -gui scripts/layout_picture.tcl

# Checks on the placed design
early: $(RESULTS)/3_place.def
	$(SIGNOFF) run signoff/edec.toml --early $<

check-floorplan: $(RESULTS)/3_place.def
	FLOORPLAN_DEF=$(RESULTS)/2_floorplan.def PLACED_DEF=$< FLOW_HOME=$(FLOW_HOME) $(PNR_SCRIPT) scripts/check_floorplan.tcl

# The check must fail on a placed design with a flipped macro
check-floorplan-fault: $(RESULTS)/3_place.def
	tclsh tests/cases/floorplan_flip_macro.tcl $< $(BUILD)/faults/flipped_macro.def
	@if FLOORPLAN_DEF=$(RESULTS)/2_floorplan.def PLACED_DEF=$(BUILD)/faults/flipped_macro.def FLOW_HOME=$(FLOW_HOME) \
	    $(PNR_SCRIPT) scripts/check_floorplan.tcl > $(BUILD)/faults/flipped_macro.log 2>&1; then \
	  echo "FAULT NOT CAUGHT: the check passed a flipped macro"; exit 1; fi
	@grep -E "^(PASS|FAIL) |FLOORPLAN CHECK" $(BUILD)/faults/flipped_macro.log
	@grep -q "^FAIL  orientation" $(BUILD)/faults/flipped_macro.log && echo "Fault caught: flipped macro"

# Reference model, its cases and the protocol models
model-check:
	$(MAKE) -C model check

model:
	model/murphi/run.sh

# Testbench and mutants under sign-off, each with its own output folder
bench:
	$(SIGNOFF) run signoff/edec.toml --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run signoff/edec.toml --only mutants --out build/signoff/mutants

# Everything that CI runs
ci: model-check bench mutants place check-floorplan check-floorplan-fault equiv equiv-fault early

clean:
	rm -rf $(BUILD)

FORCE:
