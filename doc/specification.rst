Kunzum-EDEC specification
=========================

Kunzum-EDEC is the Gaussian-mixture entropy decoder of one decode pipe of a
learned-image-codec accelerator. For each latent it takes a 128-bit parameter
record from the context-model engine on its north edge, evaluates the
mixture's cumulative distribution at a window of bin edges in one pass per
clock cycle, decodes the symbol with a four-state interleaved rANS decoder,
and sends packed int8 latents south to the synthesis engine. It is a flat hard
macro in ASAP7 that runs at 1.35 GHz (741 ps) at the slow corner, and at
1.5 GHz (667 ps) in its faster grade (section Speed grades).

What you see at the ports and registers is in :doc:`interface`. This document
gives the arithmetic, the units and their pipeline, the memories, and the
floorplan and clocking. The C reference model in ``model/`` implements the
section Arithmetic and is the reference for every bit.

Arithmetic
----------

Symbols and edges
~~~~~~~~~~~~~~~~~

The alphabet has 256 symbols. Symbol s decodes to the latent s - 128. Bin s
lies between edges s and s + 1, so there are 257 edges, numbered 0 to 256.
Edge k sits at the latent value k - 128.5, which in units of 1/256 is

    E(k) = 256 k - 32,896

Means are signed 8.8 values in the same units, so the distance from the mean
of component i to edge k is the 18-bit signed value

    d(i, k) = E(k) - mean[i]

Normalized offset
~~~~~~~~~~~~~~~~~

The normalized offset of component i at edge k, in units of 1/256, is

    z(i, k) = floor(d(i, k) x inv_scale[i] / 256)

where the product is exact (32 bits signed) and floor rounds toward minus
infinity (an arithmetic shift right by 8). Because one edge step is exactly
256 units, z(i, k + j) = z(i, k) + j x inv_scale[i] with no rounding. The
front end computes z at the window's first edge and each column adds its own
multiple of ``inv_scale``. z at the first edge fits in 24 bits signed, and at
any column in 25 bits.

Piecewise-linear CDF
~~~~~~~~~~~~~~~~~~~~

The normal CDF is approximated over z in [-4, 4) by 64 linear segments of
width 1/8 (32 units of z). The table has 65 entries,

    T[j] = floor(4,095 x Phi(-4 + j / 8) + 1/2),   j = 0 .. 64

where Phi is the standard normal CDF. ``rtl/edec_cdf_table.svh`` holds the
values and is written by ``scripts/gen_cdf_table.py``. The 12-bit CDF value of
a component is

- P = T[0] = 0 if z < -1,024,
- P = T[64] = 4,095 if z >= 1,024,
- otherwise, with u = z + 1,024 (0 to 2,047), segment j = u >> 5 and
  fraction f = u & 31,

      P = T[j] + ((T[j + 1] - T[j]) x f) >> 5

The slopes T[j + 1] - T[j] are at most 204, so they fit in 8 bits. P never
decreases as z grows.

Mixture and scaling
~~~~~~~~~~~~~~~~~~~

At edge k the three components are combined with truncation at each step:

    Q[i] = (weight[i] x P[i]) >> 8                 (24-bit product, 16 bits kept)
    S    = Q[0] + Q[1] + Q[2]                      (18 bits)
    M    = min((S x 255) >> 8, 65,280)

For a well-formed record M is at most 65,248. The saturation at 65,280 only
acts on a record whose weights sum above 4,095.

The cumulative frequency at edge k is

- C(0) = 0,
- C(256) = 65,536,
- C(k) = M(k) + k for 1 <= k <= 255.

C is 17 bits wide and strictly increasing, so every symbol has a frequency
F(s) = C(s + 1) - C(s) of at least 1, and the frequencies add up to 65,536.
C depends only on the record and the edge, never on the window that
evaluates it.

Window placement
~~~~~~~~~~~~~~~~

A pass evaluates COLUMNS consecutive edges, base to base + COLUMNS - 1, and
so covers the COLUMNS - 1 bins base to base + COLUMNS - 2. With COLUMNS = 10
a pass covers 9 bins.

The first window of a latent is placed around its heaviest component: the
component with the largest weight, the lowest index on a tie. Its mean is
rounded to a symbol,

    r = ((mean + 128) >>> 8) + 128,  clamped to 0 .. 255

and the window is placed so that r is its middle bin,

    base = clamp(r - (COLUMNS - 2) / 2, 0, 257 - COLUMNS)

with integer division. The base fits in 8 bits (0 to 247 for 10 columns).

Compare
~~~~~~~

The decoder's current state x gives the slot ``x & 0xFFFF``. With the pass's
edge values V[k] = C(base + k), k = 0 .. COLUMNS - 1:

- a miss below if slot < V[0],
- a miss above if slot >= V[COLUMNS - 1],
- otherwise a hit in bin base + k, for the one k with V[k] <= slot < V[k + 1].

A miss below moves the base to max(base - (COLUMNS - 1), 0), and a miss
above to min(base + (COLUMNS - 1), 257 - COLUMNS). Because the end edges are
0 and 65,536, the windows at both ends of the alphabet never miss outward,
and a latent needs at most ceil(256 / (COLUMNS - 1)) passes (29 for 10
columns).

rANS decoding
~~~~~~~~~~~~~

The decoder keeps four 32-bit states. Latent n of a stream uses state
n mod 4. On a hit in symbol s, with C_low = C(s) and F = F(s),

    x' = F x (x >> 16) + (x & 0xFFFF) - C_low

and if x' < 65,536 the decoder reads the next 16-bit halfword h of the
stream and sets x' = (x' << 16) | h. It reads at most one halfword per
latent. The latent is s - 128.

The four initial states are the first two words of the stream (see
:doc:`interface`). The encoder in the reference model starts each state at
65,536 and encodes the latents in reverse order, so a well-formed stream ends
with all four states at 65,536 again.

Units
-----

========================== ====================================================
Module                     Function
========================== ====================================================
``edec``                   Top level, port registers and reset gating
``edec_param_buffer``      North link, two parameter banks, read and release
``edec_front_end``         Record register, window base, z at the first edge,
                           broadcast register, reissue
``edec_column``            One bin edge: three evaluators, sum and scale
``edec_evaluator``         Offset step, CDF, weight multiply
``edec_cdf_pwl``           Piecewise-linear CDF lookup and interpolation
``edec_compare``           Base and epoch beside the array, bin or miss
``edec_rans``              Four states, halfword queue, hold register
``edec_bitstream_buffer``  AXI4-Stream ingress and 512-word circular buffer
``edec_output_buffer``     Word packing, 256-word buffer and drain
``edec_apb_regs``          APB registers, counters and clock crossings
``edec_sram_256x64``       SRAM wrapper with the test-mode read bypass
``edec_sram_128x64``       SRAM wrapper with the test-mode read bypass
``edec_clock_gate``        Clock gate wrapper (latch-based ICG cell)
``edec_sync``              Two-stage synchronizer
``edec_reset_sync``        Reset synchronizer, asynchronous assertion
``edec_reset_state_sync``  Two-stage synchronizer of a reset level, with
                           the test-mode bypass
========================== ====================================================

``edec_pkg`` holds the sizing parameter COLUMNS and the shared widths.
COLUMNS may be 4 to 10 and is set to 10. ``EDEC_COLUMNS`` in
``model/edec_model.h`` must equal it.

The plan estimated about 80,000 placed instances from a column of about
7,500 cells. The built column is smaller. With the frozen RTL routed in the
frozen outline at 8 and at 10 columns (size-001), a column takes about 4,620
placed cells (3,330 synthesized), and the rest of the block about 21,500
placed instances (18,150 cells, 3,334 taps and the 8 macros). The plan is
therefore corrected to about 21,500 + 4,620 x COLUMNS placed instances
without fill, or about 67,700 at 10 columns, the top of the range.

Pipeline
--------

Cycle 0 is the cycle in which a record's read address is at the parameter
SRAMs' inputs. Each row names the work of one cycle and the register that
loads at its end.

====== ======================= ============================================
Cycle  Register                Work
====== ======================= ============================================
0      SRAM                    Read address taken by the bank's SRAMs
1      record                  SRAM data, or forwarded write data
2      heaviest                Largest weight, rounded mean, window base
3      distance                d = E(base) - mean for each component
4, 5   offset                  d x inv_scale in two stages, then floor
6      broadcast               Pass assembled at the spine
7      column input            The broadcast crosses the strip, no logic
8      step                    z + INDEX x inv_scale, clamped to a position
9      segment                 Segment, fraction, table read
10     interpolate             T[j] + (slope x f) >> 5
11, 12 weight product          Two stages
13     sum                     Three-way sum of the kept products
14     scale                   (S x 255) >> 8, saturate
15     edge                    Add the edge index, force the end edges
16     compare                 Bin or miss against the current slot
17, 18 state product           F x (x >> 16) in two stages
19     state                   Add, renormalize, write the state
20     output word             Latent packed into the output-word register
====== ======================= ============================================

A latent that hits in its first window is written into the output-word
register at the end of cycle 20. The column's registers (cycles 7 to 15)
and the compare register are at fixed depths, so the base and epoch that
travel beside the array at the spine pass through the same number of
registers.

Every register from the broadcast register through the compare register
(cycles 6 to 16) holds while ``hold`` is high, including the base, epoch
and valid bits that travel beside the array at the spine. The front end's
own stages (cycles 0 to 5) carry valid bits and advance whenever the
broadcast register can take their output.

Hold and reissue
----------------

``hold`` is one register in ``edec_rans``. Its output drives, without any
pipeline register, the enables of the clock gates of every array register
(cycles 6 to 16). It is set for the next cycle when any of these holds:

#. The output buffer cannot take the latents already past the compare
   stage (its ``space`` output is low).
#. The halfword queue cannot cover the renormalizations in flight, and the
   stream's ``bs_tlast`` word has not yet reached the head of the bitstream
   buffer's read queue. A ``bs_tlast`` word that waits in the SRAM or the
   skid buffer does not count.
#. The state that the pass at the compare stage needs is not loaded: at the
   start of a stream, or while the previous stream's tail is still being
   discarded.
#. A miss is open and its reissued pass is not yet waiting at the broadcast
   register's input.

On a miss the compare stage returns the missed latent's base, its
direction and its record location to the front end, in one cycle, once,
even if the compare register is then held. The front end drops the passes in
its own stages, flips its epoch bit, rewinds the parameter buffer's read
pointer to the missed latent's record, and reissues that record with the
moved base. It then continues with the following records in order. The
broadcast register loads the reissued pass in the first cycle in which
``hold`` is low. The passes of the old epoch still in the array drain ahead
of it and are dropped at the compare stage. Latents already past the
compare stage finish.

A miss is open from the cycle in which it is acted on until its reissued pass
reaches the compare stage. A cycle is held when ``hold`` is high or a miss is
open. A pass that reaches the compare stage while the cycle is not held is
either useful (current epoch) or a bubble. The front end tags a bubble as
starved when the read slot that would have filled it found the read pointer
equal to the write pointer and no record held back from its write. A record
still in the port register or the skid buffer has not yet been delivered, so
its bubbles are starved. A bubble behind a record that waits for a release,
like every other bubble, is lost throughput.

Parameter buffer
----------------

The buffer has two banks of 256 records. Each bank is a pair of 256x64 SRAMs
(P0 and P1 for bank 0, P2 and P3 for bank 1) that share one address: the low
SRAM holds record bits 63:0 and the high SRAM bits 127:64. Channel group g
goes to bank g mod 2. Each bank is a circular buffer of records, and a group
starts at the address that follows the previous group of its bank, so a bank
holds any number of short groups back to back.

The buffer keeps three pointers:

- the write pointer W, where the next record from the link goes,
- the read pointer P, of the next record to be read for the front end,
- the release pointer R, of the oldest record whose latent has not retired.

R <= P <= W in the order of the records. Each pointer is a bank and one
position in each bank. A position has 9 bits, the bank address and a wrap bit
above it, so that a full bank differs from an empty one. A pointer steps the
position of its bank after every record, and changes banks after the last
record of a group. Its position in the other bank then waits at the start of
that bank's next group. Each retire from the decoder steps R. A rewind from
the front end sets P back to a missed latent's location.

Each bank has an end queue of 16 slots, which tells P and R where to change
banks. A slot holds the 8-bit address of the last record of one of the
bank's groups, with a valid bit, from the cycle in which that record is
written until R passes it. The writer puts the address into the slot at
the queue's tail, and R takes the head slot when it releases that record.
The written records of a bank that are not released have distinct
addresses, so P is at a group end when any valid slot of its bank holds
P's address, and R is at one when the head slot holds R's address. A group
ends with the record that has ``param_last``, or with its 256th record,
which a count of the group's records marks. A circular bank could take a
longer group, but the group still ends at 256 records so that a long group
fills both banks while no latent retires, as the section Parameter link of
:doc:`interface` states. The valid bits and the head and tail reset to 0;
the addresses have no reset, since no slot is read before it is valid.

The writer may write while its bank holds fewer than 256 records that are not
released, that is unless the positions of W and R in that bank have equal
addresses and different wrap bits. A group's last record also waits while
every slot of its bank's end queue is valid, that is while the bank holds
16 groups that are not released. A group can therefore be written into a
bank while the previous groups of that bank still drain, address by address
behind R. A record can be read when P differs from W. P can only reach W in
W's own bank, so P equals W when both are in one bank at one position, wrap
bit included. When they are, and the record is written in that cycle, the
write data is forwarded. Each bank
does one access per cycle. A read goes first, and a write that meets a read
on its bank waits in the skid buffer.

A record's location is the whole state of P before the record was read, 19
bits:

====== ===================================
Bits   Field
====== ===================================
18     Bank of the record
17:9   Position of P in bank 1
8:0    Position of P in bank 0
====== ===================================

A rewind restores P's bank and both positions from the location. The
position in the other bank must be restored too, because P may have read
later groups of that bank since it read the missed record.

A bank address is released about 20 cycles after its record is read, when
its latent retires. The writer waits for a release only when its bank holds
256 records or 16 groups that are not released. That happens only after the
decoder has held long enough for the link to fill the bank or its end
queue. W is then at least 32 records ahead of R (16 groups in each bank),
while at most 20 records lie between read and retire (2 in the read and the
record queue, 4 in stages 2 to 5, 11 in stages 6 to 16 and 3 in stages 17
to 19). P is therefore at least 12 records behind W, and the front end reads
one record per cycle at every group length from 1 to 256. With 8 slots a bank
W can be only 16 records ahead of R, P reaches W, and short_groups gives a
pass rate of 87.38%. In the bench's short_groups run, groups of 1 to 8 records, and groups
of 1, 2, 4, 8, 9, 10, 12 and 16 records each, run at a pass rate of 100.

This layout replaces the one of the frozen RTL (commit 266b2aa), in which
every group started at address 0 of its bank and each of four group numbers
kept one end address. A group there waited at the bank switch for the
release of its bank's first address, so groups under 12 records stalled the
front end and the short_groups run gave a pass rate of 46.6% (review case
R13 in :doc:`design_review`). The circular banks are the fix of that case. They
first kept a group-end flag beside every address, 512 flip-flops with a
256-way multiplexer at P and at R in each bank; the end queues, which hold
only the ends of the groups that are not released, replace them for 208
fewer flip-flops and 32 more clock gates (section Changes after the freeze).

The buffer prefetches records at P into a two-entry record queue, whose head
is the record register of cycle 1. The front end sees the head as
``record_valid``, ``record_data[127:0]`` and ``record_location[18:0]``, and
takes it with ``record_take``. In each cycle in which the buffer issues no
read, it tags the read slot as starved when P equals W and no record is held
back from its write by the write permission, which only a full bank or a
full end queue does.
The tag moves with the slot through the SRAM and record stages, and
``record_starved`` is high when the queue is empty and the slot two cycles
earlier was tagged. A ``rewind`` with
``rewind_location`` empties the queue, discards any read in flight and sets P,
and a take in the same cycle is ignored. ``retire`` comes from the decoder
once per retired latent, in order. ``empty`` is high when R equals W (one
bank and equal positions in both banks) and the port register and skid
buffer hold no record.

Memories
--------

========= ================= ============== ===================================
Instances Macro             Size (um)      Role
========= ================= ============== ===================================
P0, P1    fakeram_256x64    16.72 x 42.0   Parameter bank 0, low and high word
P2, P3    fakeram_256x64    16.72 x 42.0   Parameter bank 1, low and high word
B0, B1    fakeram_256x64    16.72 x 42.0   Bitstream buffer, even and odd words
O0, O1    fakeram7_128x64   16.72 x 21.6   Output buffer, even and odd words
========= ================= ============== ===================================

Every macro is single-port. A read returns the addressed word after the
clock edge (218 ps at the typical corner), and the wrapper's output goes
straight into a register. A read in the same cycle as a write to the same
address returns the old word. The macros' Liberty views are typical only,
so timing derates them by 10%. In test mode each wrapper returns the write
data that it registered at its last enabled access in place of the read
data, so that no unknown value reaches a scan flop (the embedded
system-on-chip test tutorial, section 4.1, describes this bypass for
embedded memories). The platform's simulation models do not fit (one ORs
writes, the other is an empty stub), so the testbench uses the project's own
models in ``tb/macros/``.

Memory clocks
~~~~~~~~~~~~~

Each wrapper clocks its macro only in the cycles in which it reads or writes
it. The macro's ``clk`` pin hangs behind the wrapper's clock gate
(``u_access_gate``, an ICG), whose enable is the chip enable that also goes
to ``ce_in``, so the gate passes the edges at which the macro is accessed
and no others. The bypass register of the wrapper sits behind the same gate,
as it did before. A read returns its word in the cycle after its edge and a
write stores its word at its edge, as with a free clock. The read data is
valid only in that cycle, and every user of a wrapper takes it there and
never later, so no user relies on the macro holding its output between
accesses (the kit's own model drives it unknown after an edge with
``ce_in`` low).

The change is for power. Release 1.3 must draw at most 70.0 mW on the
workload at TT, one of the four decode pipes of the accelerator, where
release 1.2 drew 82.9 mW. Of that, the eight SRAMs took 42.1 mW: 29.0 mW at
their clock pins, 1.0 mW of leakage and the 12.0 mW that this specification
adds (1.5 mW per macro) for IR analysis, which no change can reduce. The
kit's Liberty views charge 1.345 pJ at each rising and each falling clock
edge whatever ``ce_in`` is, 3.63 mW a macro at 1.35 GHz. On the workload the
bitstream and output macros are accessed in 1.51% and 3.57% of the cycles
and the parameter macros in 43.55% to 48.84% (run power-001), so gating was
expected to save about 22 mW of the 29.0, an estimate on the kit's model.
The run gave 21.97 mW and a workload power of 60.4 mW (signoff-007). A
compiled SRAM is assumed to gate its internal clock with its enable, as
most do, so in silicon the saving would be smaller than this model shows.
The kit has no compiled SRAM view to show it, so SRAM power stays an
estimate.

The gate latches its enable while ``clk`` is low, so the chip enable must
meet the gate's setup time before the rising edge at the gate and its hold
time after it. The gate's clock arrives ahead of the macro's by the gate and
its short tree, so the enable has less time than the macro's own ``ce_in``
pin. This check is the one that the same gate already set for the bypass
register. Every chip enable comes from registers of ``clk`` alone, and the
check is timed in ``func`` and ``capture`` at both corners. In ``shift``
the test enable holds the gate open, so the enable is not timed there. The
test enable itself (``scan_en``, at every clock gate) is held constant in
each mode by case analysis and is changed by the tester only between shift
and capture, many cycles apart, so it is not timed in any mode. In
signoff-007 the access gates' enables had +69.1 ps of setup at SS and
+102.2 ps of hold at FF, and the macro inputs +16.3 ps of hold at FF.

The tree builder balances each gated macro pin with the registers behind the
same gate and the rest of the tree. In signoff-007 the SRAM clock pins
arrive 315.4 to 335.9 ps after ``clk`` at SS, inside the registers' 304.0 to
336.5 ps, and the skew over the registers and the SRAM clock pins is
32.5 ps, within its 60 ps (``make report-skew``). No other clock changes.
The register gates that synthesis infers are as before, and ``apb_pclk``
is not gated.

============= ======================== =========================================
Mode          Gate's test enable       Macro clock
============= ======================== =========================================
``func``      ``scan_en`` at 0         Edges of access cycles only
``shift``     ``scan_en`` at 1         Every edge. The macro may take random
                                       accesses, and its read data is bypassed.
``capture``   ``scan_en`` at 0         Edges of access cycles, as in ``func``.
                                       The read data is bypassed.
============= ======================== =========================================

Because shift may write any word, the SRAM contents are undefined after a
scan test. The gate replaces no cell. The wrapper had this gate for its
bypass register, and the macro's clock pin joins that gate's net instead of
a tap. The flow sizes every clock gate to ICGx4 before the tree is built.

Unit interfaces
---------------

Every unit of the core takes ``clk`` and the synchronized core reset
``rst_n`` (active low, used synchronously), and ``scan_en`` as the test
enable of its clock gates. Datapath registers have no reset. A clock gate
whose registers reset is also opened by the reset. Packed arrays carry one
field per component (index 2 down to 0).

Broadcast to the columns
~~~~~~~~~~~~~~~~~~~~~~~~

The front end's broadcast register (cycle 6) drives every column and the
spine copy at the compare stage.

=================== ============= ==========================================
Signal              Width         Meaning
=================== ============= ==========================================
``bcast_valid``     1             The pass is valid
``bcast_epoch``     1             Epoch of the pass
``bcast_base``      8             Window base
``bcast_location``  19            Record location (bank, read positions)
``bcast_offset``    3 x 24 signed z(i, base)
``bcast_inv_scale`` 3 x 14        Inverse scales
``bcast_weight``    3 x 12        Weights
=================== ============= ==========================================

``edec_column`` has the parameter ``INDEX`` (0 to COLUMNS - 1), the inputs
``hold``, ``bcast_base``, ``bcast_offset``, ``bcast_inv_scale`` and
``bcast_weight``, and the output ``edge_value[16:0]``, which is
C(base + INDEX) from its cycle-15 register. Every register of the column
keeps its value while ``hold`` is high.

Bitstream buffer to decoder
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The buffer presents the oldest unread word with ``word_valid``,
``word_data[63:0]`` and ``word_last`` (the word had ``bs_tlast``). The
decoder pops it with ``word_take`` in a cycle in which ``word_valid`` is
high. While the buffer holds further words, ``word_valid`` stays high after a
take, so the decoder can take a word in every cycle. ``empty`` is high when
the buffer holds no word.

Decoder to output buffer
~~~~~~~~~~~~~~~~~~~~~~~~

The decoder writes one latent per cycle at most with ``latent_write``,
``latent_value[7:0]`` and ``latent_end`` (the stream's last latent). The
output-word register loads it at the end of that cycle. ``space`` is high
while the output buffer can take at least 16 more latents, and the decoder
holds the array when it is low. ``empty`` is high when no latent or word is
held in the output buffer.

Core to registers
~~~~~~~~~~~~~~~~~

``edec_apb_regs`` gives the core ``run``, ``latent_count[19:0]`` and
``count_ready`` in the ``clk`` domain. The core gives it one-cycle event pulses, which it counts
while ``run`` is 1: ``event_issued``, ``event_useful``, ``event_dropped``,
``event_held``, ``event_starved``, ``event_miss``, ``event_latent`` and
``event_stream_done``, and the status levels ``stream_active``,
``param_empty``, ``bitstream_empty`` and ``output_empty``. The decoder also
gives it ``stream_start``, high in the cycle in which it takes a stream's
word 0 and loads its latent counter from ``latent_count``. From release 1.6
(ECO 2, ``eco/rtl.patch``) it also gives ``event_overread``, high in a cycle
in which the decoder renormalizes a state with no halfword left in its
current word, which sets ``STATUS.OVERREAD``.

Changes after the freeze
~~~~~~~~~~~~~~~~~~~~~~~~

Two changes to ``edec_apb_regs`` and its wiring were made after the RTL
freeze, each for a case of the design review. Their rules for you are in
:doc:`interface`, sections Resets and Latent count.

*Core reset on the APB side (case R16).* The ``apb_pclk`` copy of ``rst_n``
was the output of a reset synchronizer, which falls at once when ``rst_n`` is
asserted. It fed the response registers (``apb_pready``, ``apb_pslverr``,
``apb_prdata``), the handshake state and the request as data, none of which it
reset, so an assertion close to an ``apb_pclk`` edge could end a failed access
as good. The copy now comes from ``edec_reset_state_sync``, a two-stage
synchronizer of ``rst_n`` without a reset of its own, so every ``apb_pclk``
register samples a synchronized level. The APB side now sees the assertion
after two or three ``apb_pclk`` edges instead of at once, and ``rst_n`` must
last at least 4 ``apb_pclk`` cycles, so that the APB side has dropped any
request that it raised before it saw the reset, and the core has seen that,
before the core leaves its reset. The core side of the handshake is
unchanged: its acknowledge resets, and ``core_read_data`` holds its value
through the reset, because no request is accepted in reset. The response
from the core carries an error bit beside ``core_read_data`` for the refused
write below. The core takes only a request that it sees low after its reset
and then high, so at power-up ``rst_n`` must not rise before ``apb_presetn``
has reset the APB side (case R28, found by the four-state reset simulation
of the routed netlist).

*Pending latent count (case R18).* One ``LATENT_COUNT`` register did not
say which stream a new count applies to when streams run back to back.
``LATENT_COUNT`` keeps its 20-bit register, which the decoder takes at each
stream start, and gains a pending flag in the ``clk`` domain. A write that the
core takes while the flag is 0 loads the register and sets the flag (a zero
write leaves it at 0), ``stream_start`` clears it, and a write while it is 1
changes nothing and returns the error bit. Because the register keeps the
count when a stream takes it, a stream with no count pending reuses the count
of the stream before it. With ``CTRL.COUNT_EACH`` set, a stream instead starts
only while a count is pending (``count_ready`` to the decoder), so that a
count written late for a short stream can never be taken by the stream
before it. The reference model states the same rule in
``edec_latent_count_cycle``, which takes one ``clk`` cycle with a write, a
stream start or both, and in ``edec_latent_count_write``,
``edec_latent_count_take``, ``edec_latent_count_each`` and
``edec_latent_count_reset``.

*End queues in the parameter banks (area).* The utilization report of
route-005 gave a starting utilization of 64.56% in the outline frozen at
62%, and the synthesized area by unit (run area-001) put 412 um2 of the
growth after the freeze in the parameter buffer, most of it the group-end
flags of the circular banks (R13): 512 flip-flops, written by address, with
a 256-way multiplexer at P and at R in each bank. Only the ends of the groups
that are written and not released are needed, so each bank now keeps them
in an end queue of 16 slots (section Parameter buffer). A group's last
record waits while its bank's queue is full, which 16 slots leave without a
throughput loss at any group length; with 8 slots short_groups ran at
87.38%. The change saves 208 flip-flops and 233.5 um2 of starting area
(64.56% to 63.48%). It changes no port, latency or pass rate, but it
limits what the buffer stores in short groups: a bank holds at most 16
groups whose latents have not retired, so that with no retire the block
stores 512 records only in groups of 16 to 256 records that divide 256
(section Parameter link of :doc:`interface`, review case R29).

*Macro clocks gated with their enables (release 1.3).* Sign-off's power
report of release 1.2 put 42.1 mW of 82.9 mW in the eight SRAMs, 29.0 mW of
it the clock power that the views charge at every edge (power-001). Each macro's
clock now stands behind its wrapper's clock gate (section Memory clocks).
The ports, the latency and the behaviour at the ports are unchanged.

*ECO 1, scan outputs held at zero (release 1.2).* In functional mode the
routed block of release 1.1 showed each chain's last scan element at
``scan_out``. No reset clears those flops, so a four-state simulation of the
chip read all 24 outputs unknown after reset, and they toggled with the
datapath at up to the core clock on wires that leave the west edge. An AND
gate of the chain's last element and ``test_mode`` now drives each port
buffer of ``scan_out``, so the outputs read 0 while ``test_mode`` is low, as
in the RTL. In release 1.2 the change was an ECO on the routed database of
release 1.1 (run eco-001). From release 1.3 on, the scan stage of the flow
places the gates when it stitches the chains (section Scan).

Floorplan and clocking
----------------------

The block is a strip of 5:1 whose die is 331.02 x 69.93 um and whose core is
327.56 x 65.61 um, inset by 1.73 um at the sides and 2.16 um at the top and
bottom. The outline follows from the synthesized netlist with its scan flops
at 62% starting utilization. The RTL is frozen at commit 266b2aa, and the
outline with it. A later RTL change needs a reason from a report, a review
finding or a failing test. The data flows
from north to south through the spine in the middle of the strip, and the ten
columns fill the strip on both sides of it.

Macros
~~~~~~

Each macro is placed by ``flow/macro_place.tcl`` from the core's outline and
the other macros' positions, with a halo of 2.16 um. The SRAM pins lie on one
short edge of the LEF view (x = 0, on M4), so the orientation (R0 or MY) turns
that edge towards the channel between a pair.

========= ====== ================================= ===========================================
Instances Orient Lower left (um)                   Place
========= ====== ================================= ===========================================
B0, B1    MY, R0 (1.73, 25.78), (30.45, 25.78)     West end, on the north edge
P0, P2    MY, R0 (118.83, 25.78), (147.55, 25.78)  West of the spine, on the north edge
P1, P3    MY, R0 (214.35, 25.78), (243.07, 25.78)  East of the spine, on the north edge
O0, O1    MY, R0 (168.59, 2.16), (193.31, 2.16)    Either side of the spine, on the south edge
========= ====== ================================= ===========================================

Columns 0 to 4 lie west of the spine from the west end on, columns 5 to 9
east of it up to the east edge. Global placement holds each column in a slice
of equal open area (``flow/slices.tcl``), and the slices are opened again
before the repairs. The front end, the compare stage, the decoder and the
output buffer sit in the spine, and the bitstream buffer and the APB
registers in the west end.

Pins
~~~~

``flow/pins.tcl`` places the pins by edge on M4 (east and west) and M5 (north
and south). ``clk`` and ``rst_n`` are at the middle of the north edge, the
parameter words above the channels between the parameter SRAMs, the latent
output under the spine on the south edge, and the scan, bitstream and APB
pins on the west edge.

Power grid
~~~~~~~~~~

Rails run on M1 and M2 at the row pitch of 0.54 um. Straps run on M5 and M6
at a pitch of 5.4 um, on M7 and M8 at 10.8 um and on M9 at 21.6 um, and the
M8 and M9 straps over the whole block are its supply pins. The SRAMs' M4
supply pins join the M5 straps that cross them. The vias between M6 and M7 and
between M8 and M9 use wider cut pitches (0.078 and 0.114 um), since the
default arrays break the via spacing rules.

Clock tree
~~~~~~~~~~

``clk`` enters at the middle of the north edge and feeds an H-tree of equal
branches (``flow/htree.tcl``). A root buffer under the pin drives a branch
point at the middle of the strip, and four levels of branch points, each at
the middle of an equal part of the core, end in 16 taps on a pitch of
20.47 um. The trunk runs along the row at y = 12.69 um, below the north
macros, and its wires are routed at twice the width and spacing. Every
register and clock gate of ``clk`` hangs on the tap of its part of the
strip. Each SRAM clock pin stands behind its wrapper's clock gate (section
Memory clocks).

The trees behind the clock gates (225 of ``clk`` in signoff-007) are built first, and then the trees
below the taps, which balance the ungated registers against the gated ones.
Taps whose trees end early are padded with buffers until every tap's latest
register is within 7.5 ps of the latest of all
(``flow/htree_balance.tcl``). The tree builder bounds the skew below each tap
to 30 ps.

The clock gates are not held to one depth of the tree. A gate's depth moves
only the setup and hold window of its own enable, and every enable is timed
in every mode and corner like any other path. In route-004 the gates sit 6
to 12 stages from ``clk`` and their arrivals spread over 115.6 ps, while the
hold-enable endpoints, the array's clock-gate enables among them, had
+103.9 ps of setup slack at SS and every other enable met setup and hold at
sign-off (signoff-004). The limits that bind the tree are the 60 ps of
register skew, the trunk's 25 ps, and setup and hold at every clock-gate
enable.
``apb_pclk`` has a small tree of its own in the west end.

Of the 60 ps of skew allowed over the ``clk`` domain, the trunk may take
25 ps. ``scripts/report_skew.tcl`` measures both on the routed database, as
the spread of the latest clock arrival at the slow corner.

Speed grades
~~~~~~~~~~~~

One routed database serves two grades, both at SS, 0.63 V, 100 C, with 5%
on-chip variation and 20 ps of setup and 8 ps of hold uncertainty:

========== ============ ========================== ============================
Grade      ``clk``      Sign-off configuration     Hand-off constraints
========== ============ ========================== ============================
1.35 GHz   741 ps       ``signoff/edec.toml``      ``views/edec_MODE.sdc``
1.5 GHz    667 ps       ``signoff/edec_1500.toml`` ``views/edec_1500_MODE.sdc``
========== ============ ========================== ============================

The flow builds the database at the faster grade's period. That period is set
once, in ``flow/period.mk`` (``EDEC_CLK_PERIOD_PS``), from which synthesis,
the flow's constraints and the project's reports on the flow's database take
it. The functional constraints read ``clk``'s period from that variable and
stop if it is unset; each sign-off configuration sets its grade's period in
its ``func`` mode, and the views and the project's checks of each grade set
it too (the grades' periods stand in the Makefile, and ``make grades-check``
holds both configurations to them). The scan modes run ``clk`` at 10 ns and
``apb_pclk`` runs at 10 ns in every mode, in both grades. The port budgets
are absolute (296 ps on the parameter link, the latent output and the scan
ports in ``func``, 408 ps on the bitstream stream), so at 667 ps the inside of
the macro keeps 74 ps less of each port path than at 741 ps.

Nothing of the RTL, the pipeline, the hold and broadcast paths, the memories
or the clock tree's plan differs between the grades. Synthesis counts no
clock tree at the ports, since the port budgets count from the tree's mean
arrival and the H-tree pads every tap to one latency (its default estimate
put 175 ps of tree on every port path and aimed the whole clock at 716 ps),
and the repairs after placement and the clock tree work to 667 ps. Section 1
of the speed-grade study (runs ``speed-001``) gives the paths that failed at
667 ps on the database of release 1.3 and their causes.

Scan
~~~~

Every flop is swapped for its scan twin after the floorplan
(``flow/scan_swap.tcl``), except the four flops of the two reset
synchronizers, whose asynchronous clear has no scan twin. After the first global
placement the flops are stitched in the order of the clock tree
(``flow/scan_stitch.tcl``). The APB registers come first, then the ``clk``
flops tap by tap from west to east, and within a tap clock gate by clock
gate, each gate's flops in short strips. The order is cut into 24 chains of
equal count. A hop between two taps is timed for hold with the derates on
both branches down from the trunk, and so needs padding almost every time.
Ordering by tap cut those hops from 1,089 to 50 and the hold buffers from
8,541 to 3,887 (hold-001), at the cost of about 10 mm of wire, since the
chains' ends no longer lie near the scan pins. A lockup latch (DLLx1, sized to DLLx3 by the repairs) stands
wherever a chain passes from ``apb_pclk`` to ``clk`` registers, and a
synchronizer's second stage always follows its first. The chains hold 495 or
496 flops. ``scan_en`` drives every clock gate's test
enable and reaches the flops through a buffer tree. Each chain's last
element reaches its ``scan_out`` port through an AND gate with ``test_mode``
ahead of the port buffer, so the scan outputs read 0 outside test mode, as
the RTL ties them. No reset clears the last element, so without the gate the
outputs would be unknown after reset and toggle with the datapath.

Spare cells
~~~~~~~~~~~

From release 1.5 the base layers carry islands of spare cells, so that a
functional change after tape-out can be made in the metal and via layers
alone. A spare is a plain library cell with its inputs on its island's
tie-low cell and its outputs open. A change cuts the tie connection of the
pins that it needs and wires them on the signal layers. The plan below was
derived from the routed netlist of release 1.4 (the database that
``make final`` builds at commit 13f0041), and the names in it are that
netlist's.

Change kinds
^^^^^^^^^^^^

The mix of an island is sized by five kinds of change, each worked through
on a place in the netlist. Section ECO 2 gives the first change that was made
from the spares, which took a different path through the netlist than the
examples below.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Change
     - Example in the netlist of release 1.4
     - Spares taken
   * - Control fix of one to four gates in any unit
     - Add a term to column 3's hold-enable clock gate
       (``g_column[3].u_column.base_gate.u_cell``, ENA on ``net581``): the
       new term and the old enable meet in an AOI21 and an INV (or a NAND2
       and an INV) ahead of the ENA pin.
     - NAND2, NOR2, AOI21, OAI21 and INV of a full island, or the NAND2,
       NOR2 and INV of a gate island, as the logic needs
   * - Register bit with its enable
     - A sticky flag in the reserved STATUS bit 5. The spare ICGx1 takes
       its CLK from the leaf net of ``u_apb_regs.u_streams_gate.u_cell``
       (``clknet_leaf_3_clk_tap_7_clk``) and its ENA from a NOR2 and an INV
       of the set term and ``_15246_`` (core reset or ``CTRL.CLEAR``), the
       spare SDFHx1 its D from a NAND2, and an OAI21 folds its QN into the
       read data of bit 5, which has 65.5 ps of slack at 667 ps (bits 6 to
       15 have 12 to 30 ps, too little for the gate and its detour).
     - SDFHx1, ICGx1, two gates, and two more to read the bit; the flop
       and the clock gate are scanned as Using a spare says
   * - Synchronous clear on a 16-bit APB register
     - ``CTRL.CLEAR`` clears ``STATUS.STREAMS_DONE``. The 16 flops
       (``u_apb_regs.streams_done[i]``) take their synchronous reset from
       OAI222xp33 ``_29586_`` through its buffers. Six next-state cells take
       it as an active-high keep term (AND2x2 ``_29727_`` of bit 0 and NAND2
       ``_29775_`` of bit 1 on ``net6008``, the OA211 cells of bits 5, 7, 11
       and 13 on ``net3925``), and the AOI211 and AOI221 cells of the other
       ten bits take its inverse (``net3397``). Synthesis merged ``clear``
       with the core reset, so both terms exist: ``net2284`` (OA21
       ``_30059_`` through a BUFx6f, high when neither reset nor clear) and
       its inverse ``_15246_`` (INVx3). The six keep pins move onto
       ``net2284`` and the ten reset pins onto ``_15246_``, through the
       spare BUFx6f where the added load needs it. The gate's enable
       ``_19062_`` (OAI211xp5 ``_33760_``) is ORed with ``_15246_`` by a
       NOR2 and an INV.
     - NOR2, INV, BUFx6f
   * - Hold fix of up to four delay cells on one path
     - Pad a hold miss at an SRAM input, such as the address pins of
       ``u_bitstream_buffer.u_sram_b1``, which need about 50 ps of hold at
       every corner, with a string of delay cells ahead of the pin.
     - four HB1xp67 (RVT) of a full island on one path; the eight of a
       delay island for an SRAM's address bus
   * - Setup fix after routing
     - Drive a far load of a routed change, such as the ten reset pins of the
       clear above, through the stronger buffer.
     - BUFx6f

Islands
^^^^^^^

Three kinds of island carry the spares. A full island holds the whole mix,
17 cells and 1.618 um2 in two abutted rows, about 3.4 um wide:

=============== ===================== ===== ==============================
Kind            Cell                  Count Serves
=============== ===================== ===== ==============================
``tie_lo``      TIELOx1_ASAP7_75t_L   1     The island's inputs
``tie_hi``      TIEHIx1_ASAP7_75t_L   1     A constant 1 for a change
``flop``        SDFHx1_ASAP7_75t_L    1     A register bit
``gate``        ICGx1_ASAP7_75t_L     1     The bit's enable
``buf``         BUFx6f_ASAP7_75t_L    1     Setup fix, a high fan-out net
``nand``        NAND2xp5_ASAP7_75t_L  2     Control fixes
``nor``         NOR2x1_ASAP7_75t_L    2     Control fixes
``aoi``         AOI21xp5_ASAP7_75t_L  1     Control fixes
``oai``         OAI21xp5_ASAP7_75t_L  1     Control fixes
``inv``         INVx1_ASAP7_75t_L     2     Control fixes
``delay``       HB1xp67_ASAP7_75t_R   4     Hold fix
=============== ===================== ===== ==============================

The NOR2 is the x1 size: the xp33 costs 13.1 ps/fF at SS against 7.2 for
the NAND2xp5, and a change that ends in it would reach half as far. The
weakest gates of the mix are then the AOI21xp5 and OAI21xp5, at 8.24 ps/fF,
and the reach below rests on them.

A gate island holds the gates of a one- or two-gate control fix, 0.233 um2:
a TIELOx1, a NAND2xp5, a NOR2x1 and an INVx1. Gate islands fill the places
that lie too far from a full island for a gate to be put into a path there
(see Reach).

A delay island holds a TIELOx1 and eight HB1xp67 (RVT), one for each address
pin of an SRAM, 0.510 um2. A hold miss at an SRAM input comes on a bus, not
on one path: the eight address pins of a macro switch together. There is
one delay island at each pair of facing address buses (the pins of B0 and
B1, P0 and P2, P1 and P3, O0 and O1 face each other across their channels),
as near the pins as the keep-outs allow. One HB1xp67 adds about 28 ps at SS,
which an address pin's setup slack at 667 ps must pay; the lower quartile of
the macro inputs' slack in the reach report shows whether it can.

The gates are LVT, the cells that carry most of the logic. The delay cells
are RVT, as the hold buffers of the repairs are. A spare's name is
``spare_ISLAND_KIND_INDEX`` (``spare_column3_0_nand_1``), and an island's tie
net is ``spare_ISLAND_tie_lo``. Full islands are numbered by zone
(``column3_0``), gate islands with a ``g`` (``column3_g0``) and delay
islands with a ``d`` (``middle_d0``).

Places and count
^^^^^^^^^^^^^^^^

The placer spreads cells at nearly one density, so the islands follow the
open area, and so a unit's cells. In release 1.4 the ten columns hold 61% of
the cells and fill their slices at 51 to 58%. The other units share the rest
(counted with the registers that their logic feeds: parameter buffer 7.7%,
front end 7.5%, bitstream buffer 7.0%, APB registers 3.9%, compare 3.7%,
decoder 3.6%, output buffer 3.2%, the rest 1.4%). They lie in the west end
(bitstream buffer) and the middle of the strip between columns 4 and 5
(parameter, front end, compare, decoder, output and APB logic, and the
spine). The APB registers stood between the parameter macro P0 and the east
side of the output macro O0, below the middle of the north macros, in
release 1.4 and in the first spare layout alike.

``flow/spares.tcl`` places the islands in the floorplan stage, ahead of the
power grid. It finds the zones by query: each column's slice (from the same
plan as ``flow/slices.tcl``, ``flow/slice_plan.tcl``), the west end and the
middle. Islands are kept out of:

- the SRAM macros and their 2.16 um halos,
- the channel between the output macros O0 and O1, where the 67 latent pins
  and their wires made it the most crowded place on release 1.4's routing,
- a band of 4.32 um along the core's edges, where the pins' buffers sit,
- a band of 2.7 um either side of the clock trunk's row, the most crowded
  band across the array in release 1.4's routing,
- a band of 2.7 um under the north macros' halos, which carried more M4 and
  M6 tracks in release 1.4's routing than the trunk band.

The places are chosen in three steps:

1. Each column takes three places spread along its slice so that its
   farthest point lies as near as it can to one of them: two full islands
   at the lower and the upper place, a gate island between them. The west
   end and the middle take one full island for each half column of open
   area, spread the same way. Each place then moves to the nearest open
   site.
2. Gate islands are added where a point outside the macros and keep-outs
   lies farther from every island than its zone's gate distance: 20 um in
   the columns and the west end, 18 um in the middle, and 13 um in the box
   that holds the APB registers (from P0's east side to O0's east side, up
   to the middle of the north macros), whose paths have the least slack.
   Each goes to the open place nearest the point that lies farthest beyond
   its distance, until none is left.
3. A delay island goes to the open place nearest the middle of each pair of
   facing address buses.

That gives 32 full islands (20 in the columns, 2 in the west end and 10 in
the middle), 38 gate islands (16 in the columns, 5 in the west end and 17 in
the middle) and 4 delay islands: 732 cells and 62.7 um2 (full islands 544
cells and 51.8 um2, gate islands 152 and 8.9, delay islands 36 and 2.0). The
starting utilization rises from 61.71% to 62.00% (62.005%), inside the
frozen outline's 62.01%, with 1.2 um2 to spare. The figures are those of
``runs/spare-002.rst``.

Every spare is FIXED from the floorplan on. The spares other than the flops
are dont_touch, so that no repair, resizing or buffering reaches them; a
dont_touch flop stops the clock tree builder, so the flops are left free of
that flag and no repair reaches them, since their pins are tied and their
outputs open. The clock tree, the clock gates' sizing and the scan stitching
leave out every ``spare_*`` cell, and the 24 chains keep their flop count.

Reach
^^^^^

A change that puts a spare gate into a path adds the gate's delay and a
detour to the island and back. The detour loads the path's own driver and
the spare gate with the wire, at 0.173 fF/um on the signal layers, and adds
the wire's own RC, 5.6e-3 ps/um2 times the square of the distance at
32.3 ohm/um. At SS the gate itself adds about 20 ps. So the cost of a
detour of d um (x plus y) on a path whose driver costs s ps/fF is::

    20 + (s + 8.24) x 0.173 x d + 5.6e-3 x d^2   ps

with 8.24 ps/fF for the weakest spare gate. ``scripts/liberty_slopes.py``
takes each cell's s from the SS Liberty: the slope of its delay tables
against the load at an input transition of 20 ps, over loads up to 12 fF,
rise and fall averaged (BUFx2 2.4, NAND2xp5 7.2, NOR2x1 4.4 ps/fF). The
reach of a timing endpoint (a register's data pin, a clock gate's enable or
an SRAM macro's input, 12,721 of them) is the distance at which that cost
meets its setup slack at SS, each with its own driver and its own slack. A
path whose slack is under 20 ps takes no gate at all.

``make report-spare-reach`` computes the reach of every endpoint on the
routed database, at 667 ps and at the specification's 741 ps (its slack
plus 74 ps), finds the nearest island with gates (a full or a gate island),
and counts per unit the endpoints that it covers, those whose reach falls
short, and those that take no gate. The rule is that at least three in four
of every unit's endpoints have an island with gates within their own reach
at 667 ps, and 99 in 100 at 741 ps. Each unit's reach, the lower quartile
of its endpoints' reaches, is given with it:

=================== ========= ============ ========== =========== ===========
Unit                Endpoints Lower-       Reach (um) Covered at  Covered at
                              quartile                667 ps      741 ps
                              slack (ps)
=================== ========= ============ ========== =========== ===========
Columns 0 to 9      6,678     101.7-129.6  22.2-27.9  90.5-95.6%  99.9-100%
APB registers       412       92.6         18.7       95.6%       100%
Bitstream buffer    1,217     121.6        24.7       97.5%       100%
Parameter buffer    1,793     115.0        25.7       99.3%       100%
Front end           988       146.5        32.0       94.4%       100%
Compare             380       330.2        84.7       98.2%       100%
Decoder (``rans``)  427       121.1        26.3       91.8%       100%
Output buffer       825       124.5        24.2       92.0%       100%
Core reset sync.    1         463.5        123.8      100%        100%
All                 12,721                            94.3%       99.99%
=================== ========= ============ ========== =========== ===========

At 667 ps, 675 endpoints (5.3%) lie beyond their own reach of the nearest
island with gates and 47 (0.4%) have too little slack for any gate; a change
on one of their paths holds only at the 741 ps grade, or must take its gate
where the path has more slack. At 741 ps one endpoint, in column 9, falls
short. The figures are those of ``runs/spare-002.rst``.

The register-bit, clear, hold and setup kinds take the full islands. Their
paths are new or are padded, and start or end at the island: the new flop
drives its path through the island's BUFx6f (2.0 ps/fF) and the path
ends in a spare gate, so the slope of the detour stays near that of the
first plan (1.77 ps/um). ``make report-spares`` holds every unit's registers
and clock gates to a full island within the reach that this gives with the
unit's lower-quartile slack of release 1.4:

================== ================ ==========
Unit               S at 667 ps (ps) Reach (um)
================== ================ ==========
Columns            98.6             39
APB registers      70.8             26
Other units        107.5 to 354.9   43
Top level          74.4             28
================== ================ ==========

The BUFx6f adds about 14 ps of its own to a new bit's path, which the table
does not count. Counted, with the lower-quartile slack of release 1.5's
endpoints (the reach report), the reach is 34.5 um in the columns (slack
101.7 ps) and 30.2 um in the APB registers (92.6 ps), and the farthest
register of each lies 28.6 and 24.2 um from a full island
(``runs/spare-002.rst``).

Using a spare
^^^^^^^^^^^^^

A change cuts the pins that it needs off the island's tie net and wires
them on the signal layers; the unused pins stay on the tie. A spare whose
output is connected is in use. A used spare clock gate has its test enable
``SE`` moved onto ``scan_en``, so that scan forces it on as it does every
other clock gate. A used spare flop is stitched into a chain: its ``SI``
and ``SE`` come off the tie net, ``SE`` onto ``scan_en``,
and it goes between two flops of a chain of the shorter length, so that the
chains stay within one flop of each other. In release 1.5 chains 0 and 12
held 495 flops and the others 496, so two used flops fit. ECO 2 took chain
12, so only chain 0 can take another used flop, and a third needs the bound
of one flop relaxed. The scan check
(``check_floorplan.tcl``) counts a spare flop with its ``SI`` off the tie
net as used and requires it on a chain, and the scan shift simulation
counts it with the chained flops. The clock pin of a used flop or clock gate
goes onto the leaf net of a clock gate of its unit, the only change to the
clock tree that a metal-only change may make.

Metal-only changes
^^^^^^^^^^^^^^^^^^

A metal-only change may touch the signal routing layers M2 to M7 and the
vias V1 to V6. It must leave unchanged the base layers (well, fin, gate,
gate cut, active, the selects and the threshold implants, LIG, LISD and
V0), M1 (the cells' own wiring and pins and the rails), the power grid's
straps and vias, and V7, M8, V8 and M9, which carry only the grid and the
block's supply pins. It
keeps the ports, pins, pin order and outline, and the clock tree, apart from
the leaf net that clocks a spare flop or clock gate.

ECO 2
~~~~~

Release 1.6 makes two register changes (``doc/interface.rst``, section Clear
and the sticky flag) in the metal and via layers of release 1.5, from its
spares. The RTL of the change is ``eco/rtl.patch``, and ``eco/eco2.tcl``
makes it on release 1.5's routed database (``make eco2``). The script finds
the nets by query from the registers' names and checks the structure that it
expects before it changes anything. The names below are those of release
1.5's routed netlist, whose DEF has the sha256 ``bd0f2df5...16eb``.

CTRL.CLEAR of STREAMS_DONE
^^^^^^^^^^^^^^^^^^^^^^^^^^

Synthesis built the count's synchronous reset from the core reset alone:
OAI222 ``_29586_``, through buffers and inverters, gives the keep term
``net3381`` (high out of reset) and the reset term ``net3361`` with its copy
``net3363``. The counters' reset also holds ``CLEAR``: OA21 ``_30059_`` gives
``_15245_`` (high when neither the core reset nor ``CLEAR``), buffered as
``net6858`` (BUFx2 ``rebuffer7197``) and inverted as ``net7020`` (INVx4
``rebuffer7393``). The change moves every pin of the count's reset onto the
counters' terms, so no gate is needed:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Pins
     - Cut from
     - Connected to
   * - Keep term of bits 0, 1, 5, 7, 11 and 13 (``_29727_/B``,
       ``_29775_/A``, ``_30064_/B``, ``_30065_/C``, ``remap5683/C``,
       ``remap5685/C``)
     - ``net3381``
     - ``net6858``
   * - Enable of ``u_streams_gate`` (OAI211 ``_33760_/B``), so that a clear
       also clocks the count
     - ``net3381``
     - ``net6858``
   * - Reset term of bits 2, 3, 4, 6, 8, 9, 10, 12, 14 and 15 (ten AOI211
       and NOR2 pins)
     - ``net3361``, ``net3363``
     - ``eco2_streams_clear``, the spare BUFx6f of ``net7020``

The ten reset pins lie 19 to 28 um from ``net7020``'s inverter, so they take
the BUFx6f of full island ``middle_2``, which stands among them.

STATUS.OVERREAD
^^^^^^^^^^^^^^^

The flag sets when a valid pass renormalizes (``sum_b[31:16]`` zero) while
the current word holds no halfword (``current_count`` zero). Its register is
the spare SDFHx1 behind the spare ICGx1 of ``middle_2``: the gate opens on a
set, a clear or the core reset, and the flop takes ``net6858``, so that it
loads 1 on a set alone and 0 on a clear or the reset. Bit 5 of the read data
is ORed into the last gate of ``core_read_data[5]``.

.. list-table::
   :header-rows: 1
   :widths: 28 24 48

   * - Spare (island)
     - Function
     - Inputs
   * - NAND2 ``spare_middle_g2_nand_0``
     - Not consume
     - ``net1974`` (renormalize), ``net602`` (``valid_b``)
   * - NOR2 ``spare_middle_g2_nor_0``
     - Consume with count bits 0 and 1 zero
     - ``eco2_consume_n``, ``_08287_`` (NAND2 of the count's inverted bits 0 and 1)
   * - AOI21 ``spare_middle_2_aoi_0``
     - Not (set, core reset or clear)
     - ``eco2_consume_low``, ``_04104_`` (count bit 2 inverted), ``eco2_streams_clear``
   * - INV ``spare_middle_2_inv_0``
     - Enable of the flag
     - ``eco2_overread_enable_n``
   * - ICGx1 ``spare_middle_2_gate_0``
     - Clock of the flag
     - CLK ``clknet_leaf_8_clk_tap_8_clk`` (the leaf of ``g_counter[4]``'s gate), ENA ``eco2_overread_enable``, SE ``net2574`` (``scan_en``)
   * - SDFHx1 ``spare_middle_2_flop_0``
     - The flag, inverted at QN
     - D ``net6858``, SI ``_01082_``, SE ``net2574``
   * - NOR2 ``spare_middle_g16_nor_0``
     - STATUS read of the flag
     - ``net5827`` (STATUS select, active low), ``eco2_overread_n``
   * - NOR2 ``spare_middle_g1_nor_0``
     - Bit 5's input C, inverted
     - ``net7798``, ``eco2_overread_read``
   * - INV ``spare_middle_g1_inv_0``
     - Bit 5's input C
     - ``eco2_status5_n``; drives ``_29613_/C`` in place of ``net7798``
   * - HB1xp67 ``spare_middle_2_delay_2``
     - Hold pad of the scan path
     - ``eco2_overread_n``; drives ``next_data[27]/SI``

Of the three inputs of bit 5's OR3 (``_29613_``) the script takes the one
with the most setup slack, C (``net7798``, a hold buffer's output). The flop
goes onto chain 12 between ``u_param_buffer.next_data[25]`` and
``next_data[27]``, the pair of clk flops nearest the island, so chain 12 holds
496 flops like the others but chain 0, and returns its input at ``scan_out``
without inversion, where release 1.5 inverted it. The spare gate hangs on a leaf ahead
of the gated branches, which clocks the flag's flop about 30 ps before its
neighbours on the chain, so the script pads its scan output with a spare
delay cell until the next flop's hold slack in the flow's estimate clears
the flow's margin of 8 ps (1.0 ps bare, 16.9 ps with one HB1xp67).

Wires and slack
^^^^^^^^^^^^^^^

The change uses 11 spares of four islands (``middle_2``: BUFx6f, AOI21, INV,
ICGx1, SDFHx1 and HB1xp67; ``middle_g2``: NAND2 and NOR2; ``middle_g16``:
NOR2; ``middle_g1``: NOR2 and INV), adds, moves and resizes no cell, and
routes 19 nets of release 1.5 again and 11 new ones, 701 um in all on M2 to
M7. The detours that put a gate into a path stay inside the reach: the
longest, ``eco2_consume_low`` (35 um) and ``_04104_`` (42 um, the count bit
to the AOI21), sit on paths with over 40 ps left at 667 ps. The table gives
the setup slack at SS and the hold slack at FF of the worst path through
the driver of the nets that took a gate or the most load, from ``make
eco2-timing`` (the flow's extraction, attempt ``eco-002``), before and
after. ``build/eco2/reports/timing_*.rpt`` gives every changed net, and the
neighbour ``_05540_`` (an SRAM output of P0) that the router moved onto M5
while it cleared its own violations:

=========================== ======== =============== =============== ============
Net                         Wire um  Setup at 667 ps Setup at 741 ps Hold FF
=========================== ======== =============== =============== ============
``net5827`` (STATUS select) 104.6    35.2 to 26.1    109.2 to 100.1  unchanged
``net7798`` (bit 5, C)      3.2      83.4 to 44.2    157.4 to 118.2  70.7 to 85.7
``_04104_`` (count bit 2)   42.1     117.8 to 42.5   191.8 to 116.5  39.4 to 62.8
``net6858`` (keep)          57.8     100.9 to 58.4   174.9 to 132.4  95.5 to 94.0
``net1974`` (renormalize)   104.1    61.7 to 54.0    135.7 to 128.0  86.7 to 88.9
``net7020`` (reset, clear)  34.0     63.6 to 57.6    137.6 to 131.6  79.8 to 79.6
``eco2_consume_low``        35.2     186.1           260.1           123.9
``eco2_overread_n``         42.2     359.9           433.9           18.9
``eco2_streams_clear``      13.6     177.3           251.3           79.6
=========================== ======== =============== =============== ============

The worst setup slack through the changed nets is 26.1 ps at 667 ps, on the
STATUS select that was already the worst of them (35.2 ps), and the worst
hold slack is 18.4 ps at FF, on the leaf net, as before. The flag's flop,
clocked by a spare gate on a leaf ahead of the gated branches, is the
earliest register of the tree, which widens the core skew (``runs/eco-002.rst``
gives it against the 60 ps limit). Sign-off's figures
are in ``runs/eco-002.rst``.

Layers
^^^^^^

The change touches V1 to V6 and M2 to M7. ``make eco2-masks`` compares the
merged shapes of every drawing layer of release 1.5's GDS and the ECO's and
finds the base layers, V0, M1 and V7 to V9 unchanged. Every VIA12 that the
change adds or removes has its M1 pad (18 by 22 nm) inside a cell's M1 pin,
so the M1 mask does not change, though sign-off's layer compare, which reads
the DEF's wiring, lists those pads as M1 shapes of the nets that the change
rewires (``[frozen]`` in ``signoff/edec_eco2.toml`` names them, with that
reason).

Protocol models
---------------

Two Murphi models in ``model/murphi`` check the parameter buffer's hand-off
and the pipeline's hold and reissue rules. ``make model`` runs them outside
CI with rumur (Debian package ``rumur``). Each verifier is compiled with
``gcc -O2 -mcx16``, runs on four threads and must finish within five
minutes. The run also checks edited copies of the models, and each of them
must fail with a stated error.

Bank hand-off model
~~~~~~~~~~~~~~~~~~~

``bank_handoff.m`` models the link writer, the buffer, the front end and the
decoder as separate agents that exchange messages, so every relative timing
is covered. Records with their group-end flag go from the link into the
two-entry skid buffer, and from the buffer through the two-entry record
queue to the front end. Passes go through the array to the decoder, misses
go back to the front end, and retires go to the buffer. Each step of the
buffer is one cycle with at most one read and one write. The read goes
first on a shared bank, and a read at the write location in the cycle of
its write is forwarded. A miss and its rewind are one step.

The pointers with their banks and wrapping positions, the end queues, the
group count, the write permission and the test of P against W are those
of the RTL, and a record's location is the whole state of P. Each held
address also keeps whether its record ends a group, and the end that P or R
finds in the end queue must equal it (errors: group end misread, release
end misread). Each valid slot must hold the address of a held group end of
its bank, and each held group end must be in a valid slot of its bank. The slots'
addresses start at 0, where the RTL's have no reset, so a lookup that
passes over the valid bits meets stale addresses as the RTL's would. Each address
is free or held by one latent, and a held address also keeps the state of W
before its write, which P must have when it reads the record. A write to a
held address, a read of a free address, a read out of order (another
latent's record, or with another state of P) and a retire of another
latent's record are errors, as are a pass of the wrong latent, a retire out
of order and a second miss before the first has been acted on. No bank
may hold more records than it has addresses, and the buffer's empty test
(R equals W with the skid buffer empty) must hold exactly when every record
sent has retired. A liveness property requires that from every state all
written records can retire, and a state with no step left is a deadlock.
The state of W that a held address keeps follows from the rest of the
state, so it adds no states.

The banks have two addresses and end queues of one slot, a group closes at
one or two records (two stand for 256), and a latent misses up to twice.
That is the smallest size at which a reissue read meets a write on its bank,
a bank wraps while older groups still hold it, and a group's last record
waits for the end queue while its bank has room. The run covers a write
waiting for a full bank, a write waiting for a full end queue, a write
behind a closed group in its bank, a write that wraps, a group that fills
its bank, a read from a full bank that P has not yet read, a write waiting
for a read on its bank, forwarding, a rewind into the bank being filled, a
rewind that moves P back in the other bank, and a second miss of one
latent. A second run, ``bank_two_end_slots``, gives each end queue two
slots, so that the queues wrap past their last slot; two slots hold as many
ends as two addresses, so a full end queue there always comes with a full
bank, and that cover is left out of it.

Each edited copy of the bank model must fail as the table says.

============================= ========================================= ===================================
Copy                          Edit                                      Error
============================= ========================================= ===================================
``bank_write_against_read``   The write permission counts from P, not R Record overwritten before its
                                                                        latent retired
``bank_wrap_ignored``         P and W compared without the wrap bits    Deadlock
``bank_rewind_keeps_queue``   A rewind keeps the record queue           Pass of the wrong latent
``bank_rewind_one_bank``      A rewind restores P's bank and its        Read out of order
                              position there, not the other bank's
``bank_forward_queued_end``   A forwarded read takes its group end from Group end misread (the end is
                              the end queue                             queued only with the write)
``bank_end_queue_overrun``    A group's last record is written while    Every written group end is queued
                              its bank's end queue is full              (invariant)
``bank_end_match_stale``      P's end lookup ignores the valid bits     Group end misread (a released slot
                                                                        that holds P's address)
``bank_read_end_head_only``   P looks up only the head slot (two slots  Group end misread
                              a bank)
``bank_full_group_unflagged`` No group end at the bank's size           Write of an out-of-range value
                                                                        (the group count)
============================= ========================================= ===================================

Pipeline model
~~~~~~~~~~~~~~

``pipeline.m`` advances the pipeline by one clock cycle per step. In every
cycle the model chooses freely whether ``param_valid`` offers a record,
whether the output side has space, whether a bitstream word or the last
word arrives, whether the judged pass hits or misses (at most three passes
per latent), and whether a renormalization needs a halfword. It also
chooses whether the next stream has 1 or 5 latents.

The stages are the read (cycle 0), the record queue (cycle 1), one
front-end stage for cycles 2 to 5, the broadcast register, one column
stage for cycles 7 to 15, the compare register, the decoder registers of
cycles 17 and 18, and the state write. The decoder keeps its full depth,
so the four-state loop is checked exactly. Every stage has the valid,
epoch, base, location and starved fields. The base is kept as the latent's
pass number. The buffer is reduced to a limit of 10 unreleased records,
which stands for the two banks of 256 records at any group length.

The model checks that latents retire exactly once and in order, that every
judged pass of the current epoch is the expected latent with the expected
window, that no pass is judged before its state is loaded or before the
latent that last used its state has written it, that no renormalization is
left without a halfword before ``bs_tlast``, that compare receives a useful
pass in every cycle that is neither held nor starved, and that from every
state a latent can retire unless every record has retired.

The model leaves out the arithmetic and the miss direction, the output
buffer's occupancy and its 16-latent margin (``space`` is a free input),
bank conflicts, and the packing of halfwords into words. One word carries
one halfword, at most three are buffered, and the next stream's halfwords
arrive only after its states are loaded. APB, resets, ``RUN`` and
``LATENT_COUNT`` changes are also left out.

======================= =========== ============ ======= ==========
Model                   States      Rules fired  Time    Result
======================= =========== ============ ======= ==========
``bank_handoff.m``      2,077,208   7,220,138    31 s    no error
``bank_two_end_slots``  10,682,560  37,592,263   156 s   no error
``pipeline.m``          1,879,350   27,167,846   237 s   no error
Banks of 3 addresses    241,430,000 236,090,178  600 s   stopped
======================= =========== ============ ======= ==========

Times are of one ``make model`` run on three threads (``MODEL_THREADS=3``)
beside other jobs; all 19 runs and edited copies gave the stated result.
The run with banks of three addresses (and ten latent numbers) was made
with the group-end flags that the end queues replaced, and is not part of
``make model``. It was stopped after 600 s with no error in the states it
had reached, so it proves nothing at that size.

Rules fixed by the models
~~~~~~~~~~~~~~~~~~~~~~~~~

#. A bubble is tagged starved when the read slot that would have filled
   the record queue found the read pointer equal to the write pointer and
   no record held back from its write. A record on its way through the
   link's input registers leaves the tag set, and one that waits for a
   release clears it. That read slot is two cycles earlier, so the tag travels with the read through the SRAM and
   record stages. ``param_valid`` at the pin is not the test.
#. Hold case 3 looks one pass ahead. Hold is set when the stream has no
   latent left to judge, or when the pass judged in this cycle is the
   stream's last, whether it hits or misses.
#. Hold case 2 is set, before ``bs_tlast`` has arrived, when the buffered
   halfwords are fewer than the latents past compare plus the pass judged
   in this cycle plus one.
#. The decoder takes each compare result once, in the cycle after it is
   judged, whether or not hold is then high. The compare register's data
   holds, but its valid bit does not.
#. The compare stage flips its epoch in the cycle in which it judges a
   miss. The front end flips its own epoch one cycle later, when it acts on
   the miss report.
#. The miss report is a one-cycle pulse, registered when the compare
   register loads the miss, so a held miss is acted on once.
#. A front-end stage loads when the broadcast register loads, or when the
   stage holds no pass.
#. The starved tags of the pipeline reset to 1. The model resets the hold
   register high; the RTL resets it low, which only lets the array load the
   empty front-end stages in the first cycle after reset.
#. A group of 256 records without ``param_last`` ends on its 256th
   record, wherever in its bank it started. The group count marks it.
#. P and W are compared with their wrap bits. After a rewind, P can wait
   at R's position in a bank full of records that it has not read. By
   address alone P then seems to have reached W, which deadlocks the
   buffer.
#. A rewind restores P's position in both banks, not only in the bank of
   the missed record.
#. A read forwarded from a write changes banks on the write's own group
   end, since the flag beside the address is written in the same cycle.
#. After a stream's last latent, its remaining words are discarded up to
   ``bs_tlast`` without waiting for buffer space.

Findings
~~~~~~~~

The buffer must hold more unreleased records than lie between read and
retire. Otherwise the writer waits for a release while ``param_valid`` is
high, and the front end inserts bubbles that are neither held nor starved.
In the pipeline model, whose read-to-retire depth is eight cycles, a limit
of 7 unreleased records passes and 6 fails. Banks that start every group at
address 0 cut that limit to about twice the group length, which is why
short groups ran below the full rate before the banks became circular.

Hold case 4 is not needed for correctness or for the pass accounting. With
it removed the pipeline model still passes (2,732,538 states). The case only
stops the array from clocking passes that will be dropped, which saves
power.
