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
FLOW_SDC := constraints/edec_flow.sdc
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/scan_swap.tcl flow/macro_place.tcl flow/pins.tcl flow/pdn.tcl flow/slice_plan.tcl flow/spares.tcl
PLACE_SCRIPTS := flow/slices.tcl flow/slices_release.tcl flow/scan_stitch.tcl flow/scan_chain_starts.tcl flow/place_repair.tcl \
  flow/report_place.tcl \
  flow/report_array.tcl
CTS_SCRIPTS := flow/cts_pre.tcl flow/htree.tcl flow/cts_post.tcl flow/htree_balance.tcl
ROUTE_SCRIPTS := flow/eco.tcl
FINAL_SCRIPTS := flow/final_pre.tcl

include flow/period.mk
include tools/tools.mk

# Speed grades of the same routed database, each with its own sign-off configuration: the specification's
# 1.35 GHz (741 ps) and 1.5 GHz (667 ps). The flow's period (flow/period.mk) may be no longer than the faster
# grade's; make grades-check holds the configurations to these periods.
SPEC_PERIOD_PS := 741
FAST_PERIOD_PS := 667
GRADES := signoff/edec.toml:$(SPEC_PERIOD_PS) signoff/edec_1500.toml:$(FAST_PERIOD_PS)
include tools/scan_sim.mk
include tools/param_buffer_sim.mk
include eco/eco.mk

.PHONY: worst-paths-fault all synth floorplan place cts route final layout-checks views coverage signoff equiv equiv-fault equiv-scan-out-fault picture early check-floorplan check-floorplan-fault model model-check bench mutants ci clean FORCE
all: place

# Stage input hashes. A hash file is rewritten only when its content changes, so a stage is redone
# when the content of its inputs changes, whatever their dates.
define update_hash
	@mkdir -p $(HASHES)
	@{ $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(notdir $(basename $@)) changed"; fi
endef

$(HASHES)/synth.hash: FORCE
	$(call update_hash,sha256sum design.json $(RTL_FILES) $(RTL_HEADERS) $(SDC_FILES) flow/period.mk tools/synth.tcl tools/tools.mk)

$(HASHES)/floorplan.hash: $(RESULTS)/1_2_yosys.v FORCE
	$(call update_hash,sha256sum $(RESULTS)/1_2_yosys.v $(SDC_FILES) flow/config.mk flow/period.mk $(FLOORPLAN_SCRIPTS) tools/tools.mk)

$(HASHES)/place.hash: $(RESULTS)/2_floorplan.def FORCE
	$(call update_hash,cat $(HASHES)/floorplan.hash; sha256sum $(PLACE_SCRIPTS))

$(HASHES)/cts.hash: $(RESULTS)/3_place.def FORCE
	$(call update_hash,cat $(HASHES)/place.hash; sha256sum $(CTS_SCRIPTS))

$(HASHES)/route.hash: $(RESULTS)/4_cts.odb FORCE
	$(call update_hash,cat $(HASHES)/cts.hash; sha256sum /dev/null $(ROUTE_SCRIPTS))

$(HASHES)/final.hash: $(RESULTS)/5_route.odb FORCE
	$(call update_hash,cat $(HASHES)/route.hash; sha256sum /dev/null $(FINAL_SCRIPTS))

# Synthesis
synth: $(RESULTS)/1_2_yosys.v

$(RESULTS)/1_2_yosys.v: $(HASHES)/synth.hash
	@mkdir -p $(RESULTS)
	@echo "Synthesis of $(TOP), log in $(RESULTS)/synth.log"
	@$(SYNTH_COMMAND) > $(RESULTS)/synth.log 2>&1
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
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

# Netlist of the placed design
$(RESULTS)/3_place.v: $(RESULTS)/3_place.def
	ODB=$(RESULTS)/3_place.odb NETLIST=$@ $(PNR_SCRIPT) flow/write_netlist.tcl

# Hand-off views: GDS, LEF, Liberty at SS and FF (each written in a session of its own), netlist, SPEF and
# the SDC of each mode. The models come from the functional constraints without the outside driver
# (edec_model.sdc). Each mode's SDC is written from its constraints on the routed design, so that it needs
# nothing of this machine.
VIEW_DIR := build/views
VIEW_MODES := func shift capture
VIEW_RELEASE := edec.lef edec_slow.lib edec_fast.lib $(foreach mode,$(VIEW_MODES),edec_$(mode).sdc)
VIEW_GROUPS := AO:211120.lib.gz INVBUF:220122.lib.gz OA:211120.lib.gz SEQ:220123.lib SIMPLE:211120.lib.gz
view_libs = $(foreach vt,LVT SLVT RVT,$(foreach group,$(VIEW_GROUPS),\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(word 1,$(subst :, ,$(group)))_$(vt)_$(1)_nldm_$(word 2,$(subst :, ,$(group))))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

.PHONY: views-release views-check views-check-fault

# Write the views of the database in results folder $(1) into folder $(2), with clk at $(3) ps in func
define write_views
	@rm -rf $(2) && mkdir -p $(2)
	EDEC_CLK_PERIOD_PS=$(3) VIEW_CORNER=slow VIEW_LIBS="$(call view_libs,SS)" ODB=$(1)/6_final.odb \
	  SDC=constraints/edec_model.sdc VIEW_DIR=$(2) PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_SCRIPT) flow/write_views.tcl \
	  > $(2)/slow.log 2>&1
	EDEC_CLK_PERIOD_PS=$(3) VIEW_CORNER=fast VIEW_LIBS="$(call view_libs,FF)" ODB=$(1)/6_final.odb \
	  SDC=constraints/edec_model.sdc VIEW_DIR=$(2) PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_SCRIPT) flow/write_views.tcl \
	  > $(2)/fast.log 2>&1
	@for mode in $(VIEW_MODES); do \
	  echo "Writing the $$mode constraints at $(3) ps, log in $(2)/$$mode.log"; \
	  EDEC_CLK_PERIOD_PS=$(3) VIEW_MODE=$$mode VIEW_SLOW_LIBS="$(call view_libs,SS)" VIEW_FAST_LIBS="$(call view_libs,FF)" \
	    ODB=$(1)/6_final.odb SDC=constraints/edec_$$mode.sdc VIEW_DIR=$(2) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR_SCRIPT) flow/write_views.tcl > $(2)/$$mode.log 2>&1 || exit 1; \
	done
	cp $(1)/6_final.gds $(2)/edec.gds
	cp $(1)/6_final_netlist.v $(2)/edec.v
	@ls -l $(2)
endef

# The views of both grades: build/views at 741 ps and build/views-1500 at 667 ps. Only the constraints depend on
# the period; both sets are written whole, so that each can be read back alone.
VIEW_DIR_1500 := build/views-1500
views: $(RESULTS)/6_final_netlist.v
	$(call write_views,$(RESULTS),$(VIEW_DIR),$(SPEC_PERIOD_PS))
	$(call write_views,$(RESULTS),$(VIEW_DIR_1500),$(FAST_PERIOD_PS))
	@for file in edec.lef edec_slow.lib edec_fast.lib; do \
	  if cmp -s $(VIEW_DIR)/$$file $(VIEW_DIR_1500)/$$file; then echo "$$file: the same at both periods"; \
	  else echo "$$file: differs between the periods"; fi; \
	done

# Committed copies of the abstract, the models and the hand-off SDCs of both grades, which sign-off compares
# with the ones just built
views-release: views
	cp $(addprefix $(VIEW_DIR)/,$(VIEW_RELEASE)) views/
	@for mode in $(VIEW_MODES); do cp $(VIEW_DIR_1500)/edec_$$mode.sdc views/edec_1500_$$mode.sdc; done

# Read the views back as the chip would, each in a fresh session: the abstract against the GDS's labels,
# the models' and the abstract's pins against the netlist's ports, the netlist, SPEF and each mode's SDC
# without a warning in the router's timer and in OpenSTA, each SDC's port slacks against the mode's own
# constraints on the routed database, and the models against that database at their corners
VIEW_CHECK_DIR := build/views-check
VIEW_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
VIEW_LEFS := $(VIEW_TECH_LEF) $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
STA ?= sta
VIEW_CHECK = EDEC_CLK_PERIOD_PS=$(or $(4),$(SPEC_PERIOD_PS)) VIEW_DIR=$(1) VIEW_CHECK_DIR=$(2) VIEW_MODES="$(VIEW_MODES)" ODB=$(or $(3),$(RESULTS)/6_final.odb) \
  MODEL_SDC=constraints/edec_model.sdc PLATFORM_DIR=$(PLATFORM_DIR) VIEW_TECH_LEF=$(VIEW_TECH_LEF) VIEW_LEFS="$(VIEW_LEFS)" \
  VIEW_SLOW_LIBS="$(call view_libs,SS)" VIEW_FAST_LIBS="$(call view_libs,FF)" ROUTER_COMMAND="$(PNR_SCRIPT)" \
  TIMER_COMMAND="$(STA) -no_splash -threads 1 -exit" THREADS=$(THREADS) $(PYTHON) scripts/check_views.py

views-check views-check-fault: private THREADS := 4

views-check:
	@$(call VIEW_CHECK,$(VIEW_DIR),$(VIEW_CHECK_DIR))
	@$(call VIEW_CHECK,$(VIEW_DIR_1500),$(VIEW_CHECK_DIR)-1500,,$(FAST_PERIOD_PS))

# The check must fail on an abstract with a renamed pin, on a functional SDC without the setup budget of one
# output, and on a slow model whose latest clock-to-output of latent_last reads 3.5 ps early. The last is
# within the 5 ps allowed on the pessimistic side, which must not let an optimistic arc through.
VIEW_FAULT_DIR := $(VIEW_CHECK_DIR)/faults
views-check-fault:
	@rm -rf $(VIEW_FAULT_DIR) && mkdir -p $(VIEW_FAULT_DIR)/views
	@for file in $(VIEW_DIR)/*; do ln -s $(CURDIR)/$$file $(VIEW_FAULT_DIR)/views/; done
	rm $(VIEW_FAULT_DIR)/views/edec.lef $(VIEW_FAULT_DIR)/views/edec_func.sdc
	sed -E 's/^(  PIN|  END) param_valid$$/\1 param_valid_renamed/' $(VIEW_DIR)/edec.lef > $(VIEW_FAULT_DIR)/views/edec.lef
	sed -E '/^set_output_delay .* -max .*\[get_ports \{latent_last\}\]$$/d' $(VIEW_DIR)/edec_func.sdc \
	  > $(VIEW_FAULT_DIR)/views/edec_func.sdc
	rm $(VIEW_FAULT_DIR)/views/edec_slow.lib
	$(PYTHON) tests/cases/views_optimistic_arc.py $(VIEW_DIR)/edec_slow.lib $(VIEW_FAULT_DIR)/views/edec_slow.lib
	@if $(call VIEW_CHECK,$(VIEW_FAULT_DIR)/views,$(VIEW_FAULT_DIR)) > $(VIEW_FAULT_DIR)/check.log 2>&1; then \
	  echo "FAULT NOT CAUGHT: the check passed a renamed pin, a dropped output budget and an optimistic model arc"; exit 1; fi
	@grep -E "^FAIL |VIEWS CHECK" $(VIEW_FAULT_DIR)/check.log
	@grep -q "^FAIL  GDS labels: .*others param_valid on M" $(VIEW_FAULT_DIR)/check.log && \
	  echo "Fault caught: renamed abstract pin"
	@grep -q "^FAIL  func: .*latent_last setup unconstrained" $(VIEW_FAULT_DIR)/check.log && \
	  echo "Fault caught: dropped output budget"
	@grep -qE "^FAIL  edec_slow\.lib clock to output max: .*[;,] latent_last to clk [0-9.]+ against [0-9.]+ ps" \
	  $(VIEW_FAULT_DIR)/check.log && echo "Fault caught: optimistic clock-to-output arc"

# Netlist of the routed design
$(RESULTS)/6_final_netlist.v: $(RESULTS)/6_final.gds
	ODB=$(RESULTS)/6_final.odb NETLIST=$@ $(PNR_SCRIPT) flow/write_netlist.tcl

# Equivalence of the routed netlist with the RTL
EQUIV_FOLDER := $(BUILD)/equiv
EQUIV_INPUT := $(RESULTS)/6_final_netlist.v

equiv: $(RESULTS)/6_final_netlist.v
	$(EQUIV_COMMAND)

# The check must fail on a netlist with an inverted output
equiv-fault: private EQUIV_FOLDER := $(BUILD)/faults/equiv
equiv-fault: private EQUIV_INPUT := $(BUILD)/faults/inverted_output.v
equiv-fault: $(RESULTS)/6_final_netlist.v
	tclsh tests/cases/equiv_invert_output.tcl $(RESULTS)/6_final_netlist.v $(EQUIV_INPUT)
	@if $(EQUIV_COMMAND) > $(BUILD)/faults/inverted_output.log 2>&1; then \
	  echo "FAULT NOT CAUGHT: the check passed an inverted output"; exit 1; fi
	@grep -E "Verdict|EQUIVALENCE" $(BUILD)/faults/inverted_output.log
	@grep -q "NOT-EQUIVALENT" $(BUILD)/faults/inverted_output.log && echo "Fault caught: inverted output"

# The check must also fail on scan outputs whose gates pass the chains outside test mode
equiv-scan-out-fault: private EQUIV_FOLDER := $(BUILD)/faults/equiv-scan-out
equiv-scan-out-fault: private EQUIV_INPUT := $(BUILD)/faults/ungated_scan_out.v
equiv-scan-out-fault: $(RESULTS)/6_final_netlist.v
	tclsh tests/scan/netlist_fault.tcl ungate-scan-out $(RESULTS)/6_final_netlist.v $(EQUIV_INPUT)
	@if $(EQUIV_COMMAND) > $(BUILD)/faults/ungated_scan_out.log 2>&1; then \
	  echo "FAULT NOT CAUGHT: the check passed ungated scan outputs"; exit 1; fi
	@grep -E "Verdict|EQUIVALENCE" $(BUILD)/faults/ungated_scan_out.log
	@grep -q "NOT-EQUIVALENT" $(BUILD)/faults/ungated_scan_out.log && echo "Fault caught: ungated scan outputs"

# Layout picture for the README, drawn by OpenROAD without a display
OPENROAD ?= openroad

picture: $(RESULTS)/6_final.gds
	PLATFORM_DIR=$(PLATFORM_DIR) PLACED_DEF=$(RESULTS)/6_final.def PICTURE=runs/edec_routed.png PICTURE_WIDTH=1000 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -gui scripts/layout_picture.tcl

# Picture of the spare islands on the routed layout, each labelled by its zone
.PHONY: picture-spares
picture-spares: $(RESULTS)/6_final.gds
	PLATFORM_DIR=$(PLATFORM_DIR) PLACED_DEF=$(RESULTS)/6_final.def PICTURE=runs/edec_spares.png PICTURE_WIDTH=1600 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -gui scripts/spares_picture.tcl

# Checks on the placed design
cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(HASHES)/cts.hash
	$(ORFS) do-cts

route: $(RESULTS)/5_route.odb

# Routing, then the ECO on the routed design ahead of the fill cells
$(RESULTS)/5_route.odb: $(HASHES)/route.hash
	$(ORFS) do-5_1_grt do-5_2_route
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

final: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(HASHES)/final.hash
	$(ORFS) do-finish
	$(ORFS) do-gds

early: $(RESULTS)/3_place.def
	$(SIGNOFF) run signoff/edec.toml -j $(THREADS) --early $< --out build/signoff/early-edec
	$(SIGNOFF) run signoff/edec_1500.toml -j $(THREADS) --early $< --out build/signoff/early-edec_1500

# Sign-off's checks on the routed design that CI runs: constraints, macros, supplies, routing and slack, with clk
# at 667 ps, the flow's period. A failure passes only where signoff/pending lists it.
layout-checks: $(RESULTS)/6_final.gds
	$(SIGNOFF) run signoff/edec_1500.toml -j $(THREADS) --only lock,sdc,constrained,exceptions,macros,grid,routing,slack \
	  --out build/signoff/layout

check-floorplan: $(RESULTS)/3_place.def
	FLOORPLAN_DEF=$(RESULTS)/2_floorplan.def PLACED_DEF=$< FLOW_HOME=$(FLOW_HOME) $(PNR_SCRIPT) scripts/check_floorplan.tcl

# The check must fail on a placed design with a flipped macro, and on one with a moved outline
check-floorplan-fault: $(RESULTS)/3_place.def
	tclsh tests/cases/floorplan_flip_macro.tcl $< $(BUILD)/faults/flipped_macro.def
	@if FLOORPLAN_DEF=$(RESULTS)/2_floorplan.def PLACED_DEF=$(BUILD)/faults/flipped_macro.def FLOW_HOME=$(FLOW_HOME) \
	    $(PNR_SCRIPT) scripts/check_floorplan.tcl > $(BUILD)/faults/flipped_macro.log 2>&1; then \
	  echo "FAULT NOT CAUGHT: the check passed a flipped macro"; exit 1; fi
	@grep -E "^(PASS|FAIL) |FLOORPLAN CHECK" $(BUILD)/faults/flipped_macro.log
	@grep -q "^FAIL  orientation" $(BUILD)/faults/flipped_macro.log && echo "Fault caught: flipped macro"
	tclsh tests/cases/floorplan_move_outline.tcl $< $(BUILD)/faults/moved_outline.def
	@if FLOORPLAN_DEF=$(RESULTS)/2_floorplan.def PLACED_DEF=$(BUILD)/faults/moved_outline.def FLOW_HOME=$(FLOW_HOME) \
	    $(PNR_SCRIPT) scripts/check_floorplan.tcl > $(BUILD)/faults/moved_outline.log 2>&1; then \
	  echo "FAULT NOT CAUGHT: the check passed a moved outline"; exit 1; fi
	@grep -E "^(PASS|FAIL) |FLOORPLAN CHECK" $(BUILD)/faults/moved_outline.log
	@grep -q "^FAIL  outline" $(BUILD)/faults/moved_outline.log && echo "Fault caught: moved outline"
	tclsh tests/cases/floorplan_spare_off_chain.tcl $< $(BUILD)/faults/spare_off_chain.def
	@if FLOORPLAN_DEF=$(RESULTS)/2_floorplan.def PLACED_DEF=$(BUILD)/faults/spare_off_chain.def FLOW_HOME=$(FLOW_HOME) \
	    $(PNR_SCRIPT) scripts/check_floorplan.tcl > $(BUILD)/faults/spare_off_chain.log 2>&1; then \
	  echo "FAULT NOT CAUGHT: the check passed a used spare flop off the chains"; exit 1; fi
	@grep -E "^(PASS|FAIL) |FLOORPLAN CHECK" $(BUILD)/faults/spare_off_chain.log
	@grep -q "^FAIL  scan_chains .*1 of them used spares" $(BUILD)/faults/spare_off_chain.log && \
	  echo "Fault caught: used spare flop off the chains"

# Scan shift and four-state reset simulations of a netlist, the routed one unless NETLIST is given
NETLIST ?= $(RESULTS)/6_final_netlist.v
SCAN_SIM_FOLDER := build/scan-sim
SCAN_SIM = SCAN_SIM_COMMAND="$(SCAN_SIM_COMMAND)" PLATFORM_DIR=$(PLATFORM_DIR) RTL_FILES="$(RTL_FILES)" \
  RTL_INCLUDES="$(RTL_INCLUDES)" tclsh tests/scan/scan_sim.tcl
SCAN_FAULTS := $(SCAN_SIM_FOLDER)/faults

.PHONY: scan-shift scan-shift-fault reset-sim reset-sim-fault

scan-shift:
	@$(SCAN_SIM) shift $(NETLIST) $(SCAN_SIM_FOLDER)/shift

# The shift check must fail on a netlist with one chain cut, in exactly that chain
scan-shift-fault:
	tclsh tests/scan/netlist_fault.tcl cut-chain $(NETLIST) $(SCAN_FAULTS)/cut_chain.v
	@if $(SCAN_SIM) shift $(SCAN_FAULTS)/cut_chain.v $(SCAN_FAULTS)/shift > $(SCAN_FAULTS)/cut_chain.log 2>&1; then \
	  echo "FAULT NOT CAUGHT: the scan shift passed a cut chain"; exit 1; fi
	@grep -E "^FAIL|SCAN SHIFT FAIL" $(SCAN_FAULTS)/cut_chain.log
	@test "$$(grep -c '^FAIL  chain [0-9]*: no response' $(SCAN_FAULTS)/cut_chain.log)" = 1 && echo "Fault caught: cut chain"

# The scan stage's check of the chains' first registers must stop on a chain 1 that starts with an apb_pclk
# register, since the functional constraints time scan_in[1] against clk
.PHONY: scan-chain-starts-fault
scan-chain-starts-fault:
	$(PNR_EXE) -no_splash -exit tests/scan/chain_starts_fault.tcl

reset-sim:
	@$(SCAN_SIM) reset rtl $(SCAN_SIM_FOLDER)/reset-rtl
	@$(SCAN_SIM) reset $(NETLIST) $(SCAN_SIM_FOLDER)/reset-netlist

# The reset check must fail on a core reset synchronizer stage that is never reset, on a run that never
# asserts rst_n, and on scan outputs whose gates pass the chains outside test mode
reset-sim-fault:
	tclsh tests/scan/netlist_fault.tcl tie-reset $(NETLIST) $(SCAN_FAULTS)/tied_reset.v
	@if $(SCAN_SIM) reset $(SCAN_FAULTS)/tied_reset.v $(SCAN_FAULTS)/reset-tied > $(SCAN_FAULTS)/tied_reset.log 2>&1; then \
	  echo "FAULT NOT CAUGHT: the reset simulation passed a tied-off synchronizer"; exit 1; fi
	@grep -E "^FAIL|RESET SIM FAIL" $(SCAN_FAULTS)/tied_reset.log
	@grep -q "^FAIL .* param_ready is x in reset" $(SCAN_FAULTS)/tied_reset.log && echo "Fault caught: tied-off synchronizer"
	@if $(SCAN_SIM) reset $(NETLIST) $(SCAN_FAULTS)/reset-never +no_core_reset > $(SCAN_FAULTS)/no_reset.log 2>&1; then \
	  echo "FAULT NOT CAUGHT: the reset simulation passed a run without rst_n"; exit 1; fi
	@grep -E "^FAIL|RESET SIM FAIL" $(SCAN_FAULTS)/no_reset.log | head -n 8
	@grep -q "^FAIL .* param_ready is x$$" $(SCAN_FAULTS)/no_reset.log && echo "Fault caught: rst_n never asserted"
	tclsh tests/scan/netlist_fault.tcl ungate-scan-out $(NETLIST) $(SCAN_FAULTS)/ungated_scan_out.v
	@if $(SCAN_SIM) reset $(SCAN_FAULTS)/ungated_scan_out.v $(SCAN_FAULTS)/reset-ungated > $(SCAN_FAULTS)/ungated_scan_out.log 2>&1; then \
	  echo "FAULT NOT CAUGHT: the reset simulation passed ungated scan outputs"; exit 1; fi
	@grep -E "^FAIL|RESET SIM FAIL" $(SCAN_FAULTS)/ungated_scan_out.log | head -n 8
	@grep -q "^FAIL .*scan_out" $(SCAN_FAULTS)/ungated_scan_out.log && echo "Fault caught: scan outputs without their gates"

# Reports on the routed design: core skew, array endpoints, Vt mix, utilization and latency
REPORT_ODB ?= $(RESULTS)/6_final.odb
REPORT_SDC ?= $(basename $(REPORT_ODB)).sdc
REPORT_DIR ?= build/reports
BENCH_REPORT ?= build/signoff/bench/report.json
FAULT_DIR := $(REPORT_DIR)/faults

.PHONY: reports report-skew report-latency report-endpoints report-vt report-utilization check-latency
.PHONY: reports-fault report-skew-fault report-latency-fault report-endpoints-fault report-vt-fault report-utilization-fault
.PHONY: check-latency-fault
reports: report-skew report-latency report-endpoints report-vt report-utilization check-latency report-scan-enable \
  report-spares report-spare-reach
reports-fault: report-skew-fault report-latency-fault report-endpoints-fault report-vt-fault report-utilization-fault \
  check-latency-fault report-scan-enable-fault report-spares-fault report-spare-reach-fault

report-skew report-latency report-endpoints report-vt report-utilization report-scan-enable: private THREADS := 4
report-skew-fault report-latency-fault report-endpoints-fault report-vt-fault report-utilization-fault: private THREADS := 4

report-skew:
	ODB=$(REPORT_ODB) SDC=$(REPORT_SDC) REPORT=$(REPORT_DIR)/skew.rpt PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_SCRIPT) scripts/report_skew.tcl

# Clock insertion delay of clk and apb_pclk at each corner, one session a corner
LATENCY = LATENCY_CORNER=$(1) LATENCY_LIBS="$(call view_libs,$(2))" ODB=$(3) SDC=$(FUNC_SDC) REPORT=$(4) \
  PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_SCRIPT) scripts/report_clock_latency.tcl

report-latency:
	$(call LATENCY,slow,SS,$(REPORT_ODB),$(REPORT_DIR)/clock_latency_slow.rpt)
	$(call LATENCY,fast,FF,$(REPORT_ODB),$(REPORT_DIR)/clock_latency_fast.rpt)

# The endpoints in func mode at both grades' periods
report-endpoints:
	EDEC_CLK_PERIOD_PS=$(SPEC_PERIOD_PS) ODB=$(REPORT_ODB) SDC=$(FUNC_SDC) REPORT=$(REPORT_DIR)/endpoints.rpt \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_SCRIPT) scripts/report_endpoints.tcl
	EDEC_CLK_PERIOD_PS=$(FAST_PERIOD_PS) ODB=$(REPORT_ODB) SDC=$(FUNC_SDC) REPORT=$(REPORT_DIR)/endpoints_1500.rpt \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_SCRIPT) scripts/report_endpoints.tcl

# Failing setup endpoints of clk in func mode at a period (ps), grouped by unit, register and stage, with
# sign-off's slow-corner parasitics where a sign-off run of the database is given
FAILING_PERIOD ?= $(FAST_PERIOD_PS)
FAILING_RUN ?=
.PHONY: report-failing-paths
report-failing-paths: private THREADS := 4
report-failing-paths:
	EDEC_CLK_PERIOD_PS=$(FAILING_PERIOD) ODB=$(REPORT_ODB) SDC=$(FUNC_SDC) \
	  REPORT=$(REPORT_DIR)/failing_paths_$(FAILING_PERIOD).rpt PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(if $(FAILING_RUN),SPEF=$(FAILING_RUN)/parasitics/SS.spef) $(PNR_SCRIPT) scripts/report_failing_paths.tcl

# Settling time of scan_en and test_mode, which every mode holds by case analysis, at both corners
.PHONY: report-scan-enable
report-scan-enable:
	CORNER=slow ODB=$(REPORT_ODB) SDC=constraints/edec_capture.sdc REPORT=$(REPORT_DIR)/scan_enable_slow.rpt \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_SCRIPT) scripts/report_scan_enable.tcl
	CORNER=fast ODB=$(REPORT_ODB) SDC=constraints/edec_capture.sdc REPORT=$(REPORT_DIR)/scan_enable_fast.rpt \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_SCRIPT) scripts/report_scan_enable.tcl

# The settling report must fail on the routed design with the buffer tree of scan_en taken out, so that its port
# buffer drives every scan flop and clock gate
.PHONY: report-scan-enable-fault
report-scan-enable-fault: private THREADS := 4
report-scan-enable-fault:
	@mkdir -p $(FAULT_DIR)
	ODB=$(REPORT_ODB) OUTPUT_ODB=$(FAULT_DIR)/scan_enable_unbuffered.odb $(PNR_SCRIPT) tests/cases/scan_enable_unbuffered.tcl
	@if CORNER=slow ODB=$(FAULT_DIR)/scan_enable_unbuffered.odb SDC=constraints/edec_capture.sdc \
	    REPORT=$(FAULT_DIR)/scan_enable_unbuffered.rpt PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR_SCRIPT) scripts/report_scan_enable.tcl > $(FAULT_DIR)/scan_enable_unbuffered.log 2>&1; then \
	  echo "FAULT NOT CAUGHT: the settling report passed scan_en without its buffer tree"; exit 1; fi
	@grep -E "^(PASS|FAIL) |SCAN ENABLE REPORT" $(FAULT_DIR)/scan_enable_unbuffered.log
	@grep -q "^FAIL  scan_en: " $(FAULT_DIR)/scan_enable_unbuffered.log && echo "Fault caught: scan_en settles over 2 ns"

# Spare cells: every island complete and as the floorplan placed it, and every unit's registers within reach
.PHONY: report-spares report-spares-fault
report-spares report-spares-fault: private THREADS := 4
report-spares:
	FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb ODB=$(REPORT_ODB) REPORT=$(REPORT_DIR)/spares.rpt \
	  $(PNR_SCRIPT) scripts/report_spares.tcl

# The spare report must fail on a floorplan whose script drops column 3's islands, and on the routed design with
# a spare's output connected, one moved, one resized, a flop clocked and an input left open
report-spares-fault:
	@mkdir -p $(FAULT_DIR)
	sed 's/dict set zone_islands $$zone 2$$/dict set zone_islands $$zone [expr {$$zone eq "column3" ? 0 : 2}]/' \
	  flow/spares.tcl > $(FAULT_DIR)/spares_drop_column.tcl
	@grep -q 'column3" ? 0' $(FAULT_DIR)/spares_drop_column.tcl || { echo "FAULT NOT MADE: flow/spares.tcl changed"; exit 1; }
	FLOW_SCRIPTS=$(CURDIR)/flow ODB=$(RESULTS)/2_3_floorplan_tapcell.odb SPARES_SCRIPT=$(FAULT_DIR)/spares_drop_column.tcl \
	  OUTPUT_ODB=$(FAULT_DIR)/spares_drop_column.odb $(PNR_SCRIPT) tests/cases/spares_floorplan.tcl > $(FAULT_DIR)/spares_drop_column_floorplan.log 2>&1
	@if FLOORPLAN_ODB=$(FAULT_DIR)/spares_drop_column.odb ODB=$(FAULT_DIR)/spares_drop_column.odb \
	    REPORT=$(FAULT_DIR)/spares_drop_column.rpt $(PNR_SCRIPT) scripts/report_spares.tcl > $(FAULT_DIR)/spares_drop_column.log 2>&1; then \
	  echo "FAULT NOT CAUGHT: the spare report passed a floorplan without column 3's islands"; exit 1; fi
	@grep -E "^FAIL |SPARES REPORT" $(FAULT_DIR)/spares_drop_column.log
	@grep -q "^FAIL  column 3 has 0 complete islands of its own" $(FAULT_DIR)/spares_drop_column.log && \
	  echo "Fault caught: column 3 without its islands"
	ODB=$(REPORT_ODB) OUTPUT_ODB=$(FAULT_DIR)/spares_misuse.odb $(PNR_SCRIPT) tests/cases/spares_misuse.tcl
	@if FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb ODB=$(FAULT_DIR)/spares_misuse.odb REPORT=$(FAULT_DIR)/spares_misuse.rpt \
	    $(PNR_SCRIPT) scripts/report_spares.tcl > $(FAULT_DIR)/spares_misuse.log 2>&1; then \
	  echo "FAULT NOT CAUGHT: the spare report passed misused spares"; exit 1; fi
	@grep -E "^FAIL |SPARES REPORT" $(FAULT_DIR)/spares_misuse.log
	@grep -q "^FAIL  spare_column3_0_nand_0/Y has its output connected" $(FAULT_DIR)/spares_misuse.log && \
	  grep -q "^FAIL  spare_column5_1_inv_0 was moved" $(FAULT_DIR)/spares_misuse.log && \
	  grep -q "^FAIL  spare_middle_2_buf_0 was resized" $(FAULT_DIR)/spares_misuse.log && \
	  grep -q "^FAIL  spare_west_0_flop_0/CLK is on the clock net" $(FAULT_DIR)/spares_misuse.log && \
	  grep -q "^FAIL  spare_column7_1_delay_2/A is on no net, off its tie cell" $(FAULT_DIR)/spares_misuse.log && \
	  echo "Fault caught: output connected, spare moved, spare resized, flop clocked, input open"

# Reach of the spare gates from every timing endpoint, with each path's own driver and slack at SS, at the flow's
# period and at the specification's; the delay per unit of load of every cell comes from the SS Liberty
.PHONY: report-spare-reach report-spare-reach-fault
report-spare-reach report-spare-reach-fault: private THREADS := 4
SLOPES := $(REPORT_DIR)/liberty_slopes.txt
$(SLOPES): scripts/liberty_slopes.py
	@mkdir -p $(dir $@)
	python3 scripts/liberty_slopes.py $@ $(filter-out %fakeram_256x64.lib %fakeram7_128x64.lib,$(SYNTH_LIBS))

report-spare-reach: $(SLOPES)
	ODB=$(REPORT_ODB) SPEF=$(basename $(REPORT_ODB)).spef SDC=$(REPORT_SDC) SLOPES=$(SLOPES) \
	  SLOW_PERIOD_PS=$(SPEC_PERIOD_PS) PLATFORM_DIR=$(PLATFORM_DIR) REPORT=$(REPORT_DIR)/spare_reach.rpt \
	  $(PNR_SCRIPT) scripts/report_spare_reach.tcl

# The reach report must fail on the routed design with the islands of columns 2 to 4 taken out, which leaves
# column 3's paths with no island within their reach (one column's alone are within reach of its neighbours')
report-spare-reach-fault: $(SLOPES)
	@mkdir -p $(FAULT_DIR)
	ODB=$(REPORT_ODB) OUTPUT_ODB=$(FAULT_DIR)/spares_columns_removed.odb PATTERN='spare_column[234]_*' \
	  $(PNR_SCRIPT) tests/cases/spares_remove.tcl
	@if ODB=$(FAULT_DIR)/spares_columns_removed.odb SPEF=$(basename $(REPORT_ODB)).spef SDC=$(REPORT_SDC) \
	    SLOPES=$(SLOPES) SLOW_PERIOD_PS=$(SPEC_PERIOD_PS) PLATFORM_DIR=$(PLATFORM_DIR) \
	    REPORT=$(FAULT_DIR)/spare_reach_columns.rpt $(PNR_SCRIPT) scripts/report_spare_reach.tcl \
	    > $(FAULT_DIR)/spare_reach_columns.log 2>&1; then \
	  echo "FAULT NOT CAUGHT: the reach report passed columns 2 to 4 without their islands"; exit 1; fi
	@grep -E "^FAIL |SPARE REACH" $(FAULT_DIR)/spare_reach_columns.log
	@grep -q "^FAIL  column3: .* at 667 ps, under 75%" $(FAULT_DIR)/spare_reach_columns.log && \
	  echo "Fault caught: columns 2 to 4 without their islands"

report-vt:
	ODB=$(REPORT_ODB) REPORT=$(REPORT_DIR)/vt.rpt $(PNR_SCRIPT) scripts/report_vt.tcl

report-utilization:
	FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb FINAL_ODB=$(REPORT_ODB) REPORT=$(REPORT_DIR)/utilization.rpt \
	  $(PNR_SCRIPT) scripts/report_utilization.tcl

check-latency:
	BENCH_REPORT=$(BENCH_REPORT) REPORT=$(REPORT_DIR)/latency.rpt $(PYTHON) scripts/check_latency.py

# The skew check must fail on a register limit of 1 ps
report-skew-fault:
	@mkdir -p $(FAULT_DIR)
	@if SKEW_LIMIT_PS=1 ODB=$(REPORT_ODB) SDC=$(REPORT_SDC) REPORT=$(FAULT_DIR)/skew.rpt PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR_SCRIPT) scripts/report_skew.tcl > $(FAULT_DIR)/skew.log 2>&1; then \
	  echo "FAULT NOT CAUGHT: the skew check passed a 1 ps limit"; exit 1; fi
	@grep -E "^(PASS|FAIL|info) |SKEW CHECK" $(FAULT_DIR)/skew.log
	@grep -q "^FAIL  registers " $(FAULT_DIR)/skew.log && echo "Fault caught: register spread over a 1 ps limit"

# The latency report must fail on the placed database, which has no clock tree yet
report-latency-fault:
	@mkdir -p $(FAULT_DIR)
	@if $(call LATENCY,slow,SS,$(RESULTS)/3_place.odb,$(FAULT_DIR)/clock_latency.rpt) > $(FAULT_DIR)/clock_latency.log 2>&1; then \
	  echo "FAULT NOT CAUGHT: the latency report passed a database without a clock tree"; exit 1; fi
	@grep -E "^(PASS|FAIL) |CLOCK LATENCY CHECK" $(FAULT_DIR)/clock_latency.log
	@grep -q "^FAIL  clk tree " $(FAULT_DIR)/clock_latency.log && echo "Fault caught: no clock tree"

# The endpoint check must fail when the core clock is cut to 400 ps
report-endpoints-fault:
	@mkdir -p $(FAULT_DIR)
	@if EDEC_CLK_PERIOD_PS=400 ODB=$(REPORT_ODB) SDC=$(FUNC_SDC) REPORT=$(FAULT_DIR)/endpoints.rpt PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR_SCRIPT) scripts/report_endpoints.tcl > $(FAULT_DIR)/endpoints.log 2>&1; then \
	  echo "FAULT NOT CAUGHT: the endpoint check passed a 400 ps clock"; exit 1; fi
	@grep -E "^(PASS|FAIL) |ENDPOINT CHECK" $(FAULT_DIR)/endpoints.log
	@grep -q "^FAIL  \(broadcast\|hold enable\) endpoints" $(FAULT_DIR)/endpoints.log && \
	  echo "Fault caught: negative slack at a 400 ps clock"

# The Vt check must fail on an SLVT limit of 0%
report-vt-fault:
	@mkdir -p $(FAULT_DIR)
	@if SLVT_LIMIT_PCT=0 ODB=$(REPORT_ODB) REPORT=$(FAULT_DIR)/vt.rpt \
	    $(PNR_SCRIPT) scripts/report_vt.tcl > $(FAULT_DIR)/vt.log 2>&1; then \
	  echo "FAULT NOT CAUGHT: the Vt check passed an SLVT limit of 0%"; exit 1; fi
	@grep -E "^(PASS|FAIL) |VT CHECK" $(FAULT_DIR)/vt.log
	@grep -q "^FAIL  SLVT" $(FAULT_DIR)/vt.log && echo "Fault caught: SLVT share over a 0% limit"

# The utilization check must fail, with no listed miss, when it is given the routed database, with its tree and repair
# cells, as the floorplan, and on a floorplan with buffers added to 62.6%, inside the old band of one point round 62%
report-utilization-fault:
	@mkdir -p $(FAULT_DIR)
	@if FLOORPLAN_ODB=$(REPORT_ODB) REPORT=$(FAULT_DIR)/utilization.rpt PENDING=/dev/null \
	    $(PNR_SCRIPT) scripts/report_utilization.tcl > $(FAULT_DIR)/utilization.log 2>&1; then \
	  echo "FAULT NOT CAUGHT: the utilization check passed the routed database"; exit 1; fi
	@grep -E "^(PASS|FAIL) |UTILIZATION CHECK" $(FAULT_DIR)/utilization.log
	@grep -q "^FAIL  starting utilization" $(FAULT_DIR)/utilization.log && echo "Fault caught: utilization off target"
	FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb OUTPUT_ODB=$(FAULT_DIR)/utilization_over_target.odb \
	  $(PNR_SCRIPT) tests/cases/utilization_over_target.tcl
	@if FLOORPLAN_ODB=$(FAULT_DIR)/utilization_over_target.odb REPORT=$(FAULT_DIR)/utilization_over_target.rpt \
	    PENDING=/dev/null $(PNR_SCRIPT) scripts/report_utilization.tcl > $(FAULT_DIR)/utilization_over_target.log 2>&1; then \
	  echo "FAULT NOT CAUGHT: the utilization check passed a floorplan at 62.6%"; exit 1; fi
	@grep -E "^(PASS|FAIL) |UTILIZATION CHECK" $(FAULT_DIR)/utilization_over_target.log
	@grep -q "^FAIL  starting utilization 62\.[1-9][0-9]% (limit 62\.01%)" $(FAULT_DIR)/utilization_over_target.log && \
	  echo "Fault caught: utilization over the outline's 62.01%"

# The latency check must fail on a bench report that reads 26 cycles port to port
check-latency-fault:
	@mkdir -p $(FAULT_DIR)
	sed -E 's/("bench_(max_)?latency_cycles": )[0-9.]+/\126.0/' $(BENCH_REPORT) > $(FAULT_DIR)/latency_26.json
	@if BENCH_REPORT=$(FAULT_DIR)/latency_26.json REPORT=$(FAULT_DIR)/latency.rpt \
	    $(PYTHON) scripts/check_latency.py > $(FAULT_DIR)/latency.log 2>&1; then \
	  echo "FAULT NOT CAUGHT: the latency check passed 26 cycles port to port"; exit 1; fi
	@cat $(FAULT_DIR)/latency.log
	@grep -q "^FAIL  inside latency 21 cycles" $(FAULT_DIR)/latency.log && echo "Fault caught: latency over the limit"

# The speed grades' configurations against their periods and against each other
GRADES_CHECK = $(PYTHON) scripts/check_grades.py $(addprefix --grade ,$(1)) --flow-period $(2)
GRADES_FAULT_DIR := build/faults/grades
.PHONY: grades-check grades-check-fault
grades-check:
	@$(call GRADES_CHECK,$(GRADES),$(EDEC_CLK_PERIOD_PS))

# The check must fail on a configuration whose func mode runs at another period than its grade, on a grade's design
# file that lost an RTL file, and on a flow period longer than the faster grade's
grades-check-fault:
	@rm -rf $(GRADES_FAULT_DIR) && mkdir -p $(GRADES_FAULT_DIR)
	sed 's/EDEC_CLK_PERIOD_PS = "667"/EDEC_CLK_PERIOD_PS = "650"/' signoff/edec_1500.toml > $(GRADES_FAULT_DIR)/period.toml
	$(PYTHON) -c 'import json, sys; d = json.load(open("designs/edec_1500.json")); d["files"].pop(); \
	  json.dump(d, open(sys.argv[1], "w"), indent=2)' $(GRADES_FAULT_DIR)/design.json
	sed 's|^design = .*|design = "$(GRADES_FAULT_DIR)/design.json"|' signoff/edec_1500.toml > $(GRADES_FAULT_DIR)/design.toml
	@status=0; \
	for case in "period.toml:$(FAST_PERIOD_PS):$(EDEC_CLK_PERIOD_PS):func sets EDEC_CLK_PERIOD_PS 650, not 667" \
	    "design.toml:$(FAST_PERIOD_PS):$(EDEC_CLK_PERIOD_PS):differs from design.json beyond clk's period, in files" \
	    "none:$(FAST_PERIOD_PS):700:flow's period 700 ps is longer"; do \
	  file=$${case%%:*}; rest=$${case#*:}; period=$${rest%%:*}; rest=$${rest#*:}; flow=$${rest%%:*}; expected=$${rest#*:}; \
	  config=$(GRADES_FAULT_DIR)/$$file; [ "$$file" = none ] && config=signoff/edec_1500.toml; \
	  if $(call GRADES_CHECK,signoff/edec.toml:$(SPEC_PERIOD_PS) $$config:$$period,$$flow) > $(GRADES_FAULT_DIR)/$$file.log 2>&1; then \
	    echo "FAULT NOT CAUGHT: the grades check passed $$file with the flow at $$flow ps"; status=1; \
	  elif grep -q "^FAIL .*$$expected" $(GRADES_FAULT_DIR)/$$file.log; then \
	    echo "Fault caught: $$expected"; \
	  else \
	    echo "FAULT NOT CAUGHT: the grades check failed $$file for another cause"; cat $(GRADES_FAULT_DIR)/$$file.log; status=1; \
	  fi; \
	done; exit $$status

# Reference model, its cases and the protocol models
model-check:
	$(MAKE) -C model check

model:
	model/murphi/run.sh

# Testbench and mutants under sign-off, each with its own output folder
bench:
	$(SIGNOFF) run signoff/edec.toml -j $(THREADS) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run signoff/edec.toml -j $(THREADS) --only mutants --out build/signoff/mutants

# Proof that the surviving mutant, a slope bit of the CDF lookup at position 2,048, changes no output
# after a reset, and that the same proof fails on that bit in a segment with nonzero fractions
MUTANT_FOLDER := build/mutant-proof

.PHONY: mutant-proof
mutant-proof: THREADS := 4
mutant-proof:
	$(MUTANT_PROOF_COMMAND)

# Coverage of the RTL by the testbench, under sign-off
coverage:
	$(SIGNOFF) run signoff/edec.toml -j $(THREADS) --only lock,design,bench,coverage --out build/signoff/coverage

.PHONY: power-table power-table-fault
PYTHON ?= python3
POWER_RUN ?= build/signoff/edec
POWER_DIR ?= build/power-table
POWER_FAULT_DIR := $(POWER_DIR)/faults

# Power by group, unit and macro of a sign-off run, checked against its figures
power-table:
	@mkdir -p $(POWER_DIR)
	$(PYTHON) scripts/power_table.py $(POWER_RUN) --gated-macros --rst $(POWER_DIR)/power.rst

# The power table must fail on a cut line, a missing macro, a missing figure, a missing ce_in activity and a
# macro clocked in every cycle, as with its access gate stuck open
power-table-fault:
	@rm -rf $(POWER_FAULT_DIR)
	@for fault in cut_line macro_removed no_clock_figure no_ce_in gate_open; do \
	  mkdir -p $(POWER_FAULT_DIR)/$$fault/power $(POWER_FAULT_DIR)/$$fault/activity; \
	  cp $(POWER_RUN)/report.json $(POWER_FAULT_DIR)/$$fault/; \
	  cp $(POWER_RUN)/power/instances.tsv $(POWER_FAULT_DIR)/$$fault/power/; \
	  ln -s $(abspath $(POWER_RUN))/activity/activity.tcl $(POWER_FAULT_DIR)/$$fault/activity/; \
	done
	sed -i '2000s/\t[^\t]*$$//' $(POWER_FAULT_DIR)/cut_line/power/instances.tsv
	sed -i '/^u_param_buffer\.u_sram_p0\.u_macro\t/d' $(POWER_FAULT_DIR)/macro_removed/power/instances.tsv
	sed -i '0,/"clock_power_mw"/{/"clock_power_mw"/d}' $(POWER_FAULT_DIR)/no_clock_figure/report.json
	rm $(POWER_FAULT_DIR)/no_ce_in/activity/activity.tcl
	grep -v '^set "::so::activity(u_param_buffer\.u_sram_p0\.u_macro\.ce_in)"' $(POWER_RUN)/activity/activity.tcl \
	  > $(POWER_FAULT_DIR)/no_ce_in/activity/activity.tcl
	rm $(POWER_FAULT_DIR)/gate_open/activity/activity.tcl
	clock=$$(sed -n 's/^set "::so::activity(clk)" {\([^ ]*\) .*/\1/p' $(POWER_RUN)/activity/activity.tcl); \
	  sed 's/^\(set "::so::activity(u_output_buffer\.u_sram_o1\.u_macro\.clk)" {\)[^ ]*/\1'"$$clock"'/' \
	  $(POWER_RUN)/activity/activity.tcl > $(POWER_FAULT_DIR)/gate_open/activity/activity.tcl
	@status=0; \
	for case in "cut_line:2000: 5 fields" "macro_removed:macro_power_mw" \
	    "no_clock_figure:lacks the figure clock_power_mw" "no_ce_in:lacks u_param_buffer.u_sram_p0.u_macro.ce_in" \
	    "gate_open:u_output_buffer.u_sram_o1.u_macro clocked outside its accesses"; do \
	  fault=$${case%%:*}; expected=$${case#*:}; \
	  echo "Fault $$fault"; \
	  if $(PYTHON) scripts/power_table.py $(POWER_FAULT_DIR)/$$fault --gated-macros > $(POWER_FAULT_DIR)/$$fault.log 2>&1; then \
	    echo "FAULT NOT CAUGHT: the power table passed $$fault"; status=1; \
	  elif ! grep "^POWER TABLE FAIL" $(POWER_FAULT_DIR)/$$fault.log | grep -qF "$$expected"; then \
	    echo "FAULT NOT CAUGHT: the power table failed $$fault for another cause"; tail -1 $(POWER_FAULT_DIR)/$$fault.log; status=1; \
	  else \
	    grep "^POWER TABLE FAIL" $(POWER_FAULT_DIR)/$$fault.log; \
	  fi; \
	done; \
	exit $$status

# The whole sign-off from a clean checkout: the flow to GDS, ECO 2 on its routed database, the views of both, the
# sign-off command for both grades of each in every mode and corner, and the project's own checks on both routed
# databases. Sign-off's verdict and the checks' results are all reported before the target fails on any.
SIGNOFF_ARGS ?=
signoff: views eco2-views eco2-synth
	@status=0; \
	$(SIGNOFF) run signoff/edec.toml -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff/edec || status=1; \
	$(SIGNOFF) run signoff/edec_1500.toml -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff/edec_1500 || status=1; \
	$(SIGNOFF) run signoff/edec_eco2.toml -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff/edec_eco2 || status=1; \
	$(SIGNOFF) run signoff/edec_eco2_1500.toml -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff/edec_eco2_1500 || status=1; \
	$(MAKE) --no-print-directory -k eco2-start-fault eco2-timing eco2-scan-shift eco2-reset-sim eco2-masks eco2-masks-fault \
	  eco2-report-spares eco2-report-spares-fault eco2-report-spare-reach || status=1; \
	$(MAKE) --no-print-directory -k eco2-reports BENCH_REPORT=build/signoff/edec_eco2/report.json || status=1; \
	$(MAKE) --no-print-directory -k check-latency BENCH_REPORT=build/signoff/edec_eco2_1500/report.json \
	  REPORT_ODB=$(ECO2_RESULTS)/6_final.odb REPORT_DIR=$(ECO2_SPARES_REPORTS)/1500 || status=1; \
	$(PYTHON) scripts/report_worst_paths.py build/signoff/edec_eco2 $(ECO2_SPARES_REPORTS)/worst_paths.rst || status=1; \
	$(PYTHON) scripts/report_worst_paths.py build/signoff/edec_eco2_1500 $(ECO2_SPARES_REPORTS)/worst_paths_1500.rst || status=1; \
	$(MAKE) --no-print-directory -k grades-check scan-shift reset-sim reset-phase reports power-table power-table-fault \
	  BENCH_REPORT=build/signoff/edec/report.json || status=1; \
	$(MAKE) --no-print-directory -k check-latency power-table BENCH_REPORT=build/signoff/edec_1500/report.json \
	  REPORT_DIR=$(REPORT_DIR)/1500 POWER_RUN=build/signoff/edec_1500 POWER_DIR=build/power-table-1500 || status=1; \
	$(PYTHON) scripts/report_worst_paths.py build/signoff/edec $(REPORT_DIR)/worst_paths.rst || status=1; \
	$(PYTHON) scripts/report_worst_paths.py build/signoff/edec_1500 $(REPORT_DIR)/worst_paths_1500.rst || status=1; \
	exit $$status

# The worst-path list must fail on a sign-off run whose timing report has a cut line
WORST_FAULT_DIR := $(REPORT_DIR)/faults/worst-paths
worst-paths-fault:
	@rm -rf $(WORST_FAULT_DIR) && mkdir -p $(WORST_FAULT_DIR)
	cp -r build/signoff/edec/timing $(WORST_FAULT_DIR)/
	sed -i '0,/^slack\t/s/^\(slack\t[^\t]*\t[^\t]*\)\t.*/\1/' $(WORST_FAULT_DIR)/timing/func/SS/sta.tsv
	@if $(PYTHON) scripts/report_worst_paths.py $(WORST_FAULT_DIR) $(WORST_FAULT_DIR)/worst_paths.rst \
	    > $(WORST_FAULT_DIR)/check.log 2>&1; then \
	  echo "FAULT NOT CAUGHT: the worst-path list read a cut line"; exit 1; fi
	@grep "WORST PATHS FAIL" $(WORST_FAULT_DIR)/check.log && echo "Fault caught: cut timing line"

include eco/spares.mk

# Everything that CI runs, in three lanes that run side by side under make -j3. A lane runs its parts one
# after another, and no part uses more threads than its lane has (8, 4 and 3), so the lanes together stay
# within the machine's 15 cores. The layout checks end the flow lane, since most of their time is timing
# audits that need the lane's threads.
CI_FLOW_LANE := place final layout-checks eco2 eco2-start-fault eco2-layout-checks
CI_WIDE_LANE := bench coverage mutant-proof reset-phase \
  views views-check views-check-fault scan-shift scan-shift-fault reset-sim reset-sim-fault \
  report-skew report-latency report-endpoints report-vt report-utilization check-latency report-scan-enable \
  report-skew-fault report-latency-fault report-endpoints-fault report-vt-fault report-utilization-fault check-latency-fault \
  report-scan-enable-fault report-spares report-spares-fault report-spare-reach report-spare-reach-fault \
  eco2-bench eco2-reports eco2-report-spares eco2-report-spares-fault eco2-report-spare-reach
CI_NARROW_LANE := model-check grades-check grades-check-fault param-buffer param-buffer-fault scan-chain-starts-fault mutants \
  check-floorplan check-floorplan-fault early equiv equiv-fault equiv-scan-out-fault eco2-timing eco2-scan-shift \
  eco2-reset-sim eco2-masks eco2-masks-fault

# Lane thread counts
layout-checks: private THREADS := 8
bench coverage views: private THREADS := 4
mutants check-floorplan check-floorplan-fault early equiv equiv-fault equiv-scan-out-fault: private THREADS := 3

ci: $(CI_FLOW_LANE) $(CI_WIDE_LANE) $(CI_NARROW_LANE) reports reports-fault

# Order the lanes, and make each part wait for the files it reads. This holds in a ci run only, so that a
# part run by itself still runs alone.
ifneq ($(filter ci,$(MAKECMDGOALS)),)
lane = $(if $(word 2,$(1)),$(eval $(word 2,$(1)): $(word 1,$(1)))$(call lane,$(wordlist 2,$(words $(1)),$(1))))
$(call lane,$(CI_WIDE_LANE))
$(call lane,$(CI_NARROW_LANE))
$(call lane,$(CI_FLOW_LANE))

# Write the routed netlist before the layout checks start, so that its threads never run beside the checks'
layout-checks: $(RESULTS)/6_final_netlist.v

views-check views-check-fault: views
scan-shift scan-shift-fault reset-sim reset-sim-fault: $(RESULTS)/6_final_netlist.v
$(filter report-%,$(CI_WIDE_LANE)): $(RESULTS)/6_final.gds
check-latency check-latency-fault: bench
$(filter eco2-%,$(CI_WIDE_LANE) $(CI_NARROW_LANE)): $(ECO2_RESULTS)/6_final.gds
endif

clean:
	rm -rf $(BUILD)

FORCE:
