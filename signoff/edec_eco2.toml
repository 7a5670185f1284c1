include = "signoff/edec.limits.toml"
design = "designs/edec_eco2.json"

[vars]
flow = "build/flow"

# The routed design of ECO 2, made from release 1.5's routed database by make eco2, and the synthesis of the
# patched RTL (make eco2-synth) that equivalence compares it with
[files]
synth = "build/eco2/synth/1_2_yosys.v"
def = "$flow/results/asap7/edec/eco2/6_final.def"
gds = "$flow/results/asap7/edec/eco2/6_final.gds"

# A metal-only change: the base layers, ports, pins and outline of release 1.5 stay, and so does the clock tree
# but for the spare clock gate and flop that the change takes into use
[frozen]
start = "$flow/results/asap7/edec/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V0", "M1", "V7", "M8", "V8", "M9", "V9", "Pad"]
except = ["spare_middle_2_gate_0", "spare_middle_2_flop_0", "clknet_leaf_8_clk_tap_8_clk", "eco2_*", "spare_middle_*_tie_lo", "_04104_", "net1974", "net2574", "net3361", "net3363", "net3381", "net5827", "net602", "net6858", "net7020", "net7798"]
reason = "The clock tree changes only where ECO 2 clocks the sticky flag OVERREAD: the spare ICGx1 of full island middle_2 hangs on clknet_leaf_8_clk_tap_8_clk, the leaf of the register unit's clock gate beside it, and clocks the spare SDFHx1 of that island; both cells stood in release 1.5's base layers with their inputs tied. On M1 the compare counts the M1 pad of every VIA12 that the change adds or removes on the nets that it rewires (those named here, the eco2_* nets and the used islands' tie nets); each pad (18 by 22 nm) lies inside the cell's M1 pin, so the M1 mask is unchanged, which make eco2-masks shows on the merged M1 of both GDS files"

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

# Workload power at TT for one of the accelerator's four decode pipes
# A metal-only change adds, removes, moves and resizes no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "power_mw"
max = 70.0

# The specification's grade: clk at 741 ps (1.35 GHz) in func
[[mode]]
name = "func"
sdc = ["constraints/edec_func.sdc"]
vars = { EDEC_CLK_PERIOD_PS = "741" }

[[mode]]
name = "shift"
sdc = ["constraints/edec_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/edec_capture.sdc"]

# Scan ports exist in the RTL, and the chains are stitched after placement. The scan outputs are held low
# outside test mode, as the RTL ties them, so equivalence compares them.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Lockup latches where a chain passes from apb_pclk registers to clk registers
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches between the apb_pclk and clk parts of a chain"

# APB inputs that no register uses
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word aligned, and the widest writable field (LATENT_COUNT) has 20 bits"

# Crossings in the scan modes, where test_mode takes both resets straight from their ports
[[crossing]]
scheme = "other"
from = ["rst_n", "apb_presetn"]
modes = ["capture"]
reason = "test mode bypasses the reset synchronizers, and the tester holds each reset steady around the capture edge"

# Crossings in functional mode
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request", "u_apb_regs.acknowledge"]
reason = "request and acknowledge of the APB register handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.request_data", "u_apb_regs.request_write", "u_apb_regs.request_index"]
reason = "held in apb_pclk from the request's toggle until its acknowledge, and taken in clk only when the synchronized request toggles"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.core_read_data", "u_apb_regs.core_error"]
reason = "held in clk from the acknowledge's toggle until the next request, and taken in apb_pclk only when the synchronized acknowledge toggles"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage"]
modes = ["func"]
reason = "rst_n is released through a two-stage synchronizer in the clk domain"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_apb_regs.u_core_alive_sync.u_sync.first_stage"]
modes = ["func"]
reason = "the APB side samples rst_n as data through a two-flop synchronizer, so that its assertion reaches the apb_pclk registers synchronized like its release"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_apb_regs.u_apb_reset_sync.first_stage", "u_apb_regs.u_apb_reset_sync.second_stage"]
modes = ["func"]
reason = "apb_presetn is released through a two-stage synchronizer in the apb_pclk domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "each reset asserts through its synchronizer's clear at once, and its own domain's registers take the synchronizer's output as a synchronous reset held for at least four (two) cycles, so a first sample taken in the assertion's edge settles before the synchronous release; no register of the other domain takes either synchronizer's output"

# Coverage
[[coverage.exclude]]
module = "edec_apb_regs"
text = ["default: begin"]
reason = "apb_state has three states in two bits, so no input leads to the fourth code that the default items of its two case statements handle"

# Hand-off views of the ECO, written by make eco2-views and committed in views/eco2/
[[rebuilt]]
committed = "views/eco2/edec.lef"
built = "build/eco2-views/edec.lef"

[[rebuilt]]
committed = "views/eco2/edec_slow.lib"
built = "build/eco2-views/edec_slow.lib"

[[rebuilt]]
committed = "views/eco2/edec_fast.lib"
built = "build/eco2-views/edec_fast.lib"

[[rebuilt]]
committed = "views/eco2/edec_func.sdc"
built = "build/eco2-views/edec_func.sdc"

[[rebuilt]]
committed = "views/eco2/edec_shift.sdc"
built = "build/eco2-views/edec_shift.sdc"

[[rebuilt]]
committed = "views/eco2/edec_capture.sdc"
built = "build/eco2-views/edec_capture.sdc"

# Faults of the review cases, each planted in a copy of the project: the covering run must fail. The bench runs
# on the patched copy of the RTL, which make eco2-sources makes again from the planted fault.
[[fault]]
patch = "tests/faults/short_groups_start_at_zero.patch"
build = "make eco2-sources"
fails = "bench:run/test=short_groups"

[[fault]]
patch = "tests/faults/tail_waits_for_next_stream.patch"
build = "make eco2-sources"
fails = "bench:run/test=streams,seed=7"

[[fault]]
patch = "tests/faults/halfword_waiver_early.patch"
build = "make eco2-sources"
fails = "bench:run/test=streams,seed=7"

[[fault]]
name = "core_reset_unsynchronized"
patch = "tests/faults/core_reset_unsynchronized.patch"
command = "make reset-phase"
says = "RESET PHASE FAIL"

[[fault]]
patch = "tests/faults/group_without_count_limit.patch"
build = "make eco2-sources"
fails = "bench:run/test=edges,seed=8"

[[fault]]
patch = "tests/faults/count_write_while_pending.patch"
build = "make eco2-sources"
fails = "bench:run/test=apb,seed=6"

[[fault]]
patch = "tests/faults/request_taken_after_reset.patch"
build = "make eco2-sources"
fails = "bench:run/test=reset_both,seed=5"

[[fault]]
patch = "tests/faults/count_each_ignored.patch"
build = "make eco2-sources"
fails = "bench:run/test=apb,seed=6"

[[fault]]
patch = "tests/faults/end_queue_overrun.patch"
build = "make eco2-sources"
fails = "bench:run/test=short_groups"

[[fault]]
patch = "tests/faults/end_queue_eight_slots.patch"
build = "make eco2-sources"
fails = "bench:run/test=short_groups"

[[fault]]
name = "end_queue_capacity"
patch = "tests/faults/end_queue_eight_slots.patch"
command = "make param-buffer"
says = "PARAM BUFFER FAIL"

[[fault]]
patch = "tests/faults/access_gate_reads_only.patch"
build = "make eco2-sources"
fails = "bench:run/test=workload"

# Fault of ECO 2: the stage leaves bit 0 of STREAMS_DONE on the core reset's keep term, so CTRL.CLEAR toggles it
# instead of clearing it; the patched bench on the ECO's routed netlist must catch it. The command is sign-off's
# gatesim check run on its own on 8 threads (make eco2-gatesim), since planted under the check itself the fault's
# gate-level runs go one after another on one core, an hour for each copy. The apb run's clear test fails first.
[[fault]]
name = "eco2_clear_bit0_kept"
release = true
patch = "tests/faults/eco2_clear_bit0_kept.patch"
build = "make eco2-rerun"
command = "make eco2-gatesim"
says = "STATUS after a write: register 00c reads"
needs = ["build/flow/results/asap7/edec/base/6_final.odb", "build/flow/results/asap7/edec/base/6_final.def", "build/flow/results/asap7/edec/base/6_final.sdc"]
