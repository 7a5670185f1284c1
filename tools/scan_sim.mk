# Simulator command for the scan shift and reset simulations

# Four-state simulation of the kit's cell models without their timing paths. The driver fills in the file
# list and the testbench.
SCAN_SIM_THREADS ?= 4
SCAN_SIM_COMMAND = poppy sim -nospecify --timescale 1ns/1ps --threads $(SCAN_SIM_THREADS) \
  --build-threads $(SCAN_SIM_THREADS) -f @FILES@ --top @TOP@

# Four-state run of APB accesses against a core reset at many phases of apb_pclk
# The APB block runs as a generic gate netlist, because an RTL if-statement takes an unknown condition as false and
# would hide a register that samples the core reset while it changes. Its synchronizers and clock gates stay
# boxes, filled by the metastability models of tests/reset and the clock gate model of tb/cells. Only the reset
# synchronizers inside the APB block give an unknown output after a clear, since the core's own registers take
# the core reset synchronously for at least four cycles.
RESET_PHASE_FOLDER ?= build/reset-phase
RESET_PHASE_TIMEOUT ?= 900
RESET_PHASE_WRAPPERS := rtl/edec_sync.sv rtl/edec_reset_sync.sv rtl/edec_clock_gate.sv
RESET_PHASE_MODELS := tests/reset/edec_sync_model.sv tests/reset/edec_reset_sync_model.sv
RESET_PHASE_NETLIST := $(RESET_PHASE_FOLDER)/edec_apb_regs_gates.v
RESET_PHASE_FILES := $(RESET_PHASE_FOLDER)/files.f

.PHONY: reset-phase
reset-phase:
	@mkdir -p $(RESET_PHASE_FOLDER)
	@echo "Generic gate netlist of edec_apb_regs, log in $(RESET_PHASE_FOLDER)/netlist.log"
	@yosys -q -l $(RESET_PHASE_FOLDER)/netlist.log -p "read_slang --top edec_apb_regs $(addprefix -I ,$(RTL_INCLUDES)) \
	  tests/reset/synchronizer_stubs.sv $(filter-out $(RESET_PHASE_WRAPPERS),$(RTL_FILES)); \
	  synth -flatten -top edec_apb_regs; dffunmap; opt_clean; write_verilog -noattr $(RESET_PHASE_NETLIST)"
	@printf '%s\n' $(addprefix +incdir+,$(RTL_INCLUDES)) tb/cells/ICGx1_ASAP7_75t_L.sv $(wildcard tb/macros/*.sv) \
	  rtl/edec_clock_gate.sv $(RESET_PHASE_MODELS) $(filter-out $(RESET_PHASE_WRAPPERS) rtl/edec_apb_regs.sv,$(RTL_FILES)) \
	  $(RESET_PHASE_NETLIST) tests/reset/edec_reset_phase_tb.sv > $(RESET_PHASE_FILES)
	@echo "Simulating edec_reset_phase_tb, log in $(RESET_PHASE_FOLDER)/sim.log"
	@{ timeout $(RESET_PHASE_TIMEOUT) $(subst @FILES@,$(RESET_PHASE_FILES),$(subst @TOP@,edec_reset_phase_tb,$(SCAN_SIM_COMMAND))) \
	  +unknown_scope=.u_apb_regs. 2>&1; echo $$? > $(RESET_PHASE_FOLDER)/status; } | tee $(RESET_PHASE_FOLDER)/sim.log
	@status=$$(cat $(RESET_PHASE_FOLDER)/status); if [ "$$status" != 0 ]; then \
	  echo "RESET PHASE FAIL: the simulation ended with exit $$status"; exit 1; fi
	@grep -q "^RESET PHASE PASS" $(RESET_PHASE_FOLDER)/sim.log || { echo "RESET PHASE FAIL: no verdict"; exit 1; }
