# ECO 1: scan outputs held at zero in functional mode

ECO_VARIANT := eco1
ECO_RESULTS := $(BUILD)/results/asap7/$(TOP)/$(ECO_VARIANT)
ECO_REPORTS := $(BUILD)/reports/asap7/$(TOP)/$(ECO_VARIANT)
ECO_SCRIPTS := eco/scan_out_gates.tcl flow/eco.tcl $(FINAL_SCRIPTS)
ECO_FLOW = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT)
ECO_NETLIST := $(ECO_RESULTS)/6_final_netlist.v

.PHONY: eco eco-netlist

$(HASHES)/eco.hash: $(RESULTS)/6_final.gds FORCE
	$(call update_hash,cat $(HASHES)/final.hash; sha256sum $(ECO_SCRIPTS))

# Gate the scan outputs on the routed database of the frozen design, check the timing and repair only on a
# failure, fill, and write the final database, DEF, netlist, SPEF and GDS of the ECO
eco: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(HASHES)/eco.hash
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(BUILD)/logs/asap7/$(TOP)/$(ECO_VARIANT) $(BUILD)/objects/asap7/$(TOP)/$(ECO_VARIANT)
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/5_2_eco1_start.odb
	cp $(RESULTS)/5_1_grt.sdc $(ECO_RESULTS)/5_1_grt.sdc
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/scan_out_gates.tcl RUN_LOG_NAME_STEM=5_2_scan_out_gates
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco
	$(ECO_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc
	$(ECO_FLOW) do-finish
	$(ECO_FLOW) do-gds
	@head -n 3 $(ECO_REPORTS)/5_2_scan_out_gates.rpt

# Netlist of the ECO's routed design
eco-netlist: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_RESULTS)/6_final.gds
	ODB=$(ECO_RESULTS)/6_final.odb NETLIST=$@ FUNCTIONAL_NETLIST=$(ECO_RESULTS)/6_final_functional.v \
	  $(PNR_SCRIPT) flow/write_netlist.tcl

# Copy of the scan and reset simulations with the ECO's test change applied
ECO_TESTS := build/eco-tests
ECO_SIM_FOLDER := build/eco-sim
ECO_SIM = SCAN_SIM_COMMAND="$(SCAN_SIM_COMMAND)" PLATFORM_DIR=$(PLATFORM_DIR) RTL_FILES="$(RTL_FILES)" \
  RTL_INCLUDES="$(RTL_INCLUDES)" tclsh $(ECO_TESTS)/tests/scan/scan_sim.tcl
ECO_RELEASE_NETLIST := $(RESULTS)/6_final_netlist.v

.PHONY: eco-tests eco-scan-shift eco-reset-sim eco-reset-sim-fault eco-equiv eco-equiv-fault

eco-tests:
	@rm -rf $(ECO_TESTS) && mkdir -p $(ECO_TESTS)/tests
	cp -r tests/scan $(ECO_TESTS)/tests/
	ln -s $(CURDIR)/tb $(ECO_TESTS)/tb
	patch -p1 -d $(ECO_TESTS) < eco/reset_sim_scan_out.patch

# Shift through every chain of the ECO's netlist, each through its gate
eco-scan-shift: $(ECO_NETLIST)
	@$(SCAN_SIM) shift $(ECO_NETLIST) $(ECO_SIM_FOLDER)/shift

# Require scan_out to read 0 from power-up, through the reset and after it, with test_mode low
eco-reset-sim: $(ECO_NETLIST) eco-tests
	@$(ECO_SIM) reset rtl $(ECO_SIM_FOLDER)/reset-rtl
	@$(ECO_SIM) reset $(ECO_NETLIST) $(ECO_SIM_FOLDER)/reset-netlist

# Run the same simulation on the ECO's netlist as it stands, with no rule to remake it. Sign-off's fault check
# copies the build with only the files that it is told of, so a copy cannot remake the netlist from its
# database.
.PHONY: eco-reset-sim-built
eco-reset-sim-built: eco-tests
	@test -f $(ECO_NETLIST) || { echo "RESET SIM FAIL: no netlist $(ECO_NETLIST)"; exit 1; }
	@$(ECO_SIM) reset $(ECO_NETLIST) $(ECO_SIM_FOLDER)/reset-netlist

# The same run must fail on the netlist of the frozen design, whose scan outputs show the chains' last flops
eco-reset-sim-fault: $(RESULTS)/6_final_functional.v eco-tests
	@if $(ECO_SIM) reset $(ECO_RELEASE_NETLIST) $(ECO_SIM_FOLDER)/reset-release > $(ECO_SIM_FOLDER)/reset-release.log 2>&1; then \
	  echo "FAULT NOT CAUGHT: the reset simulation passed the ungated scan outputs of the frozen design"; exit 1; fi
	@grep -E "^FAIL|RESET SIM FAIL" $(ECO_SIM_FOLDER)/reset-release.log | head -n 6
	@grep -q "^FAIL .* scan_out is" $(ECO_SIM_FOLDER)/reset-release.log && echo "Fault caught: ungated scan outputs"

# Hand-off views of the ECO's database, kept apart from those of the frozen design
ECO_VIEW_DIR := build/eco-views
ECO_VIEW_CHECK_DIR := build/eco-views-check
ECO_VIEW_RELEASE_DIR := views/eco1

.PHONY: eco-views eco-views-release eco-views-check

eco-views: $(ECO_NETLIST)
	$(call write_views,$(ECO_RESULTS),$(ECO_VIEW_DIR))

eco-views-release: eco-views
	@mkdir -p $(ECO_VIEW_RELEASE_DIR)
	cp $(addprefix $(ECO_VIEW_DIR)/,$(VIEW_RELEASE)) $(ECO_VIEW_RELEASE_DIR)/

eco-views-check: THREADS := 4
eco-views-check:
	@$(call VIEW_CHECK,$(ECO_VIEW_DIR),$(ECO_VIEW_CHECK_DIR),$(ECO_RESULTS)/6_final.odb)

# Prove the ECO's netlist equal to the RTL in functional mode, scan outputs included
eco-equiv eco-equiv-fault: private EQUIV_REMOVE_PORTS :=
eco-equiv: private EQUIV_FOLDER := build/eco-equiv
eco-equiv: private EQUIV_INPUT := $(ECO_NETLIST)

eco-equiv: $(ECO_NETLIST)
	$(EQUIV_COMMAND)

# The same proof must fail on the netlist of the frozen design
eco-equiv-fault: private EQUIV_FOLDER := build/eco-equiv-fault
eco-equiv-fault: private EQUIV_INPUT := $(ECO_RELEASE_NETLIST)

eco-equiv-fault: $(RESULTS)/6_final_functional.v
	@mkdir -p build/eco-equiv-fault
	@if $(EQUIV_COMMAND) > build/eco-equiv-fault.log 2>&1; then \
	  echo "FAULT NOT CAUGHT: the proof passed the ungated scan outputs of the frozen design"; exit 1; fi
	@grep -E "Verdict|EQUIVALENCE" build/eco-equiv-fault.log
	@grep -q "NOT-EQUIVALENT" build/eco-equiv-fault.log && echo "Fault caught: ungated scan outputs"

# Reports on the ECO's routed database: core skew, array endpoints, Vt mix, utilization and latency
ECO_REPORT_DIR := build/eco-reports

.PHONY: eco-reports eco-layout-checks

eco-reports: $(ECO_NETLIST)
	@$(MAKE) --no-print-directory reports REPORT_ODB=$(ECO_RESULTS)/6_final.odb REPORT_DIR=$(ECO_REPORT_DIR) \
	  BENCH_REPORT=$(BENCH_REPORT)

# Sign-off's checks on the ECO that CI runs: the frozen start, constraints, macros, supplies, routing and slack
eco-layout-checks: $(ECO_RESULTS)/6_final.gds
	$(SIGNOFF) run signoff/edec_eco1.toml -j $(THREADS) --only lock,frozen,sdc,constrained,exceptions,macros,grid,routing,slack \
	  --out build/signoff/eco1-layout
