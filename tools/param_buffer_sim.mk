# Parameter buffer simulation

# Four-state run of the parameter buffer's testbench, and the same run on a copy of the RTL whose end queues have 8
# slots, which must fail
PARAM_BUFFER_FOLDER ?= build/param-buffer
PARAM_BUFFER_FAULT_FOLDER ?= build/param-buffer-fault
PARAM_BUFFER_THREADS ?= 2
PARAM_BUFFER_TIMEOUT ?= 300
PARAM_BUFFER_ARGS ?=
PARAM_BUFFER_RTL := edec_pkg.sv edec_clock_gate.sv edec_sram_256x64.sv edec_param_buffer.sv
PARAM_BUFFER_MODELS := tb/cells/ICGx1_ASAP7_75t_L.sv tb/macros/fakeram_256x64.sv
PARAM_BUFFER_BENCH := tests/param_buffer/edec_param_buffer_tb.sv
PARAM_BUFFER_SLOTS := localparam int SLOT_BITS = 4;
PARAM_BUFFER_FAULT_SLOTS := localparam int SLOT_BITS = 3;

# Simulate the bench on the RTL in folder $(1), with the file list, log and exit status in folder $(2)
define param_buffer_sim
	@mkdir -p $(2)
	@printf '%s\n' $(addprefix $(1)/,$(PARAM_BUFFER_RTL)) $(PARAM_BUFFER_MODELS) $(PARAM_BUFFER_BENCH) > $(2)/files.f
	@echo "Simulating edec_param_buffer_tb on $(1), log in $(2)/sim.log"
	@{ timeout $(PARAM_BUFFER_TIMEOUT) poppy sim --timescale 1ns/1ps --threads $(PARAM_BUFFER_THREADS) \
	  --build-threads $(PARAM_BUFFER_THREADS) -f $(2)/files.f --top edec_param_buffer_tb $(PARAM_BUFFER_ARGS) 2>&1; \
	  echo $$? > $(2)/status; } | tee $(2)/sim.log
endef

.PHONY: param-buffer param-buffer-fault
param-buffer:
	$(call param_buffer_sim,rtl,$(PARAM_BUFFER_FOLDER))
	@status=$$(cat $(PARAM_BUFFER_FOLDER)/status); if [ "$$status" != 0 ]; then \
	  echo "PARAM BUFFER FAIL: the simulation ended with exit $$status"; exit 1; fi
	@grep -q "^PARAM BUFFER PASS" $(PARAM_BUFFER_FOLDER)/sim.log || { echo "PARAM BUFFER FAIL: no verdict in the log"; exit 1; }

# The fault counts as caught only when the bench itself reports the failure
param-buffer-fault:
	@rm -rf $(PARAM_BUFFER_FAULT_FOLDER)
	@mkdir -p $(PARAM_BUFFER_FAULT_FOLDER)/rtl
	@cp rtl/*.sv rtl/*.svh $(PARAM_BUFFER_FAULT_FOLDER)/rtl/
	@echo "Planting end queues of 8 slots in $(PARAM_BUFFER_FAULT_FOLDER)/rtl/edec_param_buffer.sv"
	@grep -qF '$(PARAM_BUFFER_SLOTS)' $(PARAM_BUFFER_FAULT_FOLDER)/rtl/edec_param_buffer.sv || \
	  { echo "FAULT NOT CAUGHT: '$(PARAM_BUFFER_SLOTS)' is not in rtl/edec_param_buffer.sv"; exit 1; }
	@sed -i 's/$(PARAM_BUFFER_SLOTS)/$(PARAM_BUFFER_FAULT_SLOTS)/' $(PARAM_BUFFER_FAULT_FOLDER)/rtl/edec_param_buffer.sv
	$(call param_buffer_sim,$(PARAM_BUFFER_FAULT_FOLDER)/rtl,$(PARAM_BUFFER_FAULT_FOLDER))
	@status=$$(cat $(PARAM_BUFFER_FAULT_FOLDER)/status); \
	  verdict=$$(grep -m1 "^PARAM BUFFER FAIL" $(PARAM_BUFFER_FAULT_FOLDER)/sim.log); \
	  if [ "$$status" != 0 ] && [ -n "$$verdict" ]; then echo "Fault caught: $$verdict"; \
	  elif [ "$$status" = 0 ]; then echo "FAULT NOT CAUGHT: the bench passes with end queues of 8 slots"; exit 1; \
	  else echo "FAULT NOT CAUGHT: the simulation ended with exit $$status and no verdict"; exit 1; fi
