# Simulator command for the scan shift and reset simulations

# Four-state simulation of the kit's cell models without their timing paths. The driver fills in the file
# list and the testbench.
SCAN_SIM_THREADS ?= 4
SCAN_SIM_COMMAND = poppy sim -nospecify --timescale 1ns/1ps --threads $(SCAN_SIM_THREADS) \
  --build-threads $(SCAN_SIM_THREADS) -f @FILES@ --top @TOP@
