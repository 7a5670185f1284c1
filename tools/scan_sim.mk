# Simulator command for the scan shift and reset simulations

# Four-state simulation of the kit's cell models without their timing paths. The driver fills in the file
# list and the testbench.
SCAN_SIM_THREADS ?= 4
SCAN_SIM_COMMAND = poppy sim -nospecify --timescale 1ns/1ps --threads $(SCAN_SIM_THREADS) \
  --build-threads $(SCAN_SIM_THREADS) -f @FILES@ --top @TOP@

# Four-state run of APB accesses against a core reset at many phases of apb_pclk
# The APB block runs as a gate netlist of the kit's LVT cells, because an RTL if-statement takes an unknown
# condition as false and would hide a register that samples the core reset while it changes. Its synchronizers
# and clock gates stay boxes, filled by the metastability models of tests/reset and the kit's clock gate
# model. Only the reset synchronizers inside the APB block give an unknown output after a clear, since the
# core's own registers take the core reset synchronously for at least four cycles.
RESET_PHASE_FOLDER ?= build/reset-phase
RESET_PHASE_TIMEOUT ?= 900
RESET_PHASE_PERIODS_NS ?= 0.741 0.667
RESET_PHASE_WRAPPERS := rtl/edec_sync.sv rtl/edec_reset_sync.sv rtl/edec_clock_gate.sv
RESET_PHASE_BOXES := edec_sync edec_reset_sync edec_clock_gate
RESET_PHASE_MODELS := tests/reset/edec_sync_model.sv tests/reset/edec_reset_sync_model.sv
RESET_PHASE_LIBS := $(foreach lib,$(SYNTH_LIBS),$(if $(findstring _LVT_,$(lib)),$(lib)))
RESET_PHASE_NETLIST := $(RESET_PHASE_FOLDER)/edec_apb_regs_gates.v
RESET_PHASE_CELLS := $(RESET_PHASE_FOLDER)/cells
RESET_PHASE_FILES := $(RESET_PHASE_FOLDER)/files.f

.PHONY: reset-phase
reset-phase:
	@rm -rf $(RESET_PHASE_CELLS) && mkdir -p $(RESET_PHASE_CELLS)
	@echo "Gate netlist of edec_apb_regs, log in $(RESET_PHASE_FOLDER)/netlist.log"
	@$(SYNTH_EXE) --top edec_apb_regs $(addprefix --lib ,$(RESET_PHASE_LIBS)) \
	  $(foreach cell,$(SYNTH_DONT_USE),--dont-use '$(cell)') --same-polarity --registers keep \
	  $(addprefix --blackbox ,$(RESET_PHASE_BOXES)) --threads $(SCAN_SIM_THREADS) $(addprefix -I ,$(RTL_INCLUDES)) \
	  -o $(RESET_PHASE_NETLIST) tests/reset/synchronizer_stubs.sv $(filter-out $(RESET_PHASE_WRAPPERS),$(RTL_FILES)) \
	  > $(RESET_PHASE_FOLDER)/netlist.log 2>&1 || { tail -n 20 $(RESET_PHASE_FOLDER)/netlist.log; \
	  echo "RESET PHASE FAIL: no gate netlist of edec_apb_regs"; exit 1; }
	@grep "FLOW-040" $(RESET_PHASE_FOLDER)/netlist.log || true

# Fail on a box that synthesis removed, since the run would then have no metastable stage in its place
	@for box in $(RESET_PHASE_BOXES); do grep -Eq "^ *$$box " $(RESET_PHASE_NETLIST) || \
	  { echo "RESET PHASE FAIL: no $$box in $(RESET_PHASE_NETLIST)"; exit 1; }; done

# Give each flop 10 ps, as the scan runs do. The clock gate boxes have no delay, so without it a flop on a
# gated clock would take its neighbour's new value at the same edge.
	@echo "Cell models from $(PLATFORM_DIR)/verilog/stdcell in $(RESET_PHASE_CELLS)"
	@for source in $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v; do \
	  sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g; s/\bbuf \((QN?), (int_fwire_IQN?)\);/buf #0.01 (\1, \2);/' $$source \
	    > $(RESET_PHASE_CELLS)/$$(basename $$source .v)_L.v || exit 1; done

# List the sources and simulate
	@printf '%s\n' $(addprefix +incdir+,$(RTL_INCLUDES)) $(RESET_PHASE_CELLS)/*.v \
	  $(wildcard tb/macros/*.sv) rtl/edec_clock_gate.sv $(RESET_PHASE_MODELS) \
	  $(filter-out $(RESET_PHASE_WRAPPERS) rtl/edec_apb_regs.sv,$(RTL_FILES)) $(RESET_PHASE_NETLIST) \
	  tests/reset/edec_reset_phase_tb.sv > $(RESET_PHASE_FILES)
# Run at the clk period of each grade
	@for period in $(RESET_PHASE_PERIODS_NS); do \
	  log=$(RESET_PHASE_FOLDER)/sim_$$period.log; \
	  echo "Simulating edec_reset_phase_tb with clk at $$period ns, log in $$log"; \
	  { timeout $(RESET_PHASE_TIMEOUT) $(subst @FILES@,$(RESET_PHASE_FILES),$(subst @TOP@,edec_reset_phase_tb,$(SCAN_SIM_COMMAND))) \
	    +unknown_scope=.u_apb_regs. +clk_period_ns=$$period 2>&1; echo $$? > $(RESET_PHASE_FOLDER)/status; } | tee $$log; \
	  status=$$(cat $(RESET_PHASE_FOLDER)/status); if [ "$$status" != 0 ]; then \
	    echo "RESET PHASE FAIL: the simulation at $$period ns ended with exit $$status"; exit 1; fi; \
	  grep -q "^RESET PHASE PASS" $$log || { echo "RESET PHASE FAIL: no verdict at $$period ns"; exit 1; }; \
	  grep -q "clk $$period ns" $$log || { echo "RESET PHASE FAIL: the run at $$period ns ran at another period"; exit 1; }; \
	done
