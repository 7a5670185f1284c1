Kunzum-EDEC interface
=====================

This document states what you see at every port and register of ``edec``.
It is complete enough to build a testbench from. The arithmetic that turns
a record and a bitstream into latents is in :doc:`specification`, section
Arithmetic, and the C reference model in ``model/`` follows it bit for bit.

Clocks and resets
-----------------

=============== ========= ===================================================
Port            Direction Description
=============== ========= ===================================================
``clk``         in        Core clock in functional mode: 741 ps, or 667 ps
                          in the 1.5 GHz grade
``rst_n``       in        Core reset, active low, asynchronous assertion
``apb_pclk``    in        APB clock, 10 ns, asynchronous to ``clk``
``apb_presetn`` in        APB reset, active low, asynchronous assertion
=============== ========= ===================================================

Every port except the APB ports and ``apb_presetn`` is sampled and driven on
the rising edge of ``clk``. The APB ports belong to ``apb_pclk``.

Parameter link
--------------

=================== === ===================================================
Port                Dir Description
=================== === ===================================================
``param_valid``     in  A record is offered
``param_ready``     out The block accepts the record in this cycle
``param_data``      in  Record (128 bits), layout below
``param_last``      in  The record closes its channel group
=================== === ===================================================

A record transfers in each cycle in which ``param_valid`` and ``param_ready``
are both high. Records carry no index: the n-th record accepted since the
core reset belongs to the n-th latent decoded. ``param_ready`` does not depend
on ``param_valid`` in the same cycle. ``param_valid`` may fall before its
record transfers; the record is then not taken.

A channel group is at most 256 records. It ends with the record that has
``param_last`` high, or with its 256th record, whichever comes first. Groups
are independent of streams: they only decide which parameter bank a record
is stored in.

The block stores up to 512 records whose latents have not retired, 256 in
each of two banks, and up to 16 channel groups in each bank. Channel groups
alternate between the banks, and each group is stored behind the records
that its bank still holds. A record whose bank already holds 256 of them
waits until the oldest one retires. The last record of a group also waits
while its bank holds 16 groups whose latents have not all retired, until the
oldest of them has. Up to three records (the waiting one included) are held
at the port while the link stalls, two when the link offers a record in
every cycle. While ``CTRL.RUN`` is 0 and no stream is
in progress, no latent retires. From an empty block the link then delivers,
in groups of N = 16 to 256 records, 256 + N x floor(256 / N) records (512
when N divides 256), and in shorter groups of N records 32 groups and the
first N - 1 records of the next (32 records in groups of 1, 65 in groups
of 2, 263 in groups of 8), before the waiting
records at the port. The block needs no more to decode at the full rate:
with 16 groups stored in each bank the link is at least 12 records ahead of
the decoder's reads. A run of 300
records with ``param_last`` on the 300th forms a group of 256 records and one
of 44, which the block stores whole, one in each bank.

Record layout
~~~~~~~~~~~~~

============ ================== ========================================
Bits         Field              Format
============ ================== ========================================
11:0         ``weight[0]``      unsigned, 12 bits
23:12        ``weight[1]``      unsigned, 12 bits
35:24        ``weight[2]``      unsigned, 12 bits
51:36        ``mean[0]``        signed 8.8 (two's complement, 16 bits)
67:52        ``mean[1]``        signed 8.8
83:68        ``mean[2]``        signed 8.8
97:84        ``inv_scale[0]``   unsigned 6.8 (14 bits)
111:98       ``inv_scale[1]``   unsigned 6.8
125:112      ``inv_scale[2]``   unsigned 6.8
127:126      reserved           ignored
============ ================== ========================================

A well-formed record has weights that sum to 4,095. Any other record is
still decoded by the same arithmetic, which saturates (see the
specification, section Arithmetic), so a malformed record never stops the
block. An inverse scale of zero gives a component whose CDF is a constant.

Bitstream
---------

================== === ====================================================
Port               Dir Description
================== === ====================================================
``bs_tvalid``      in  A bitstream word is offered
``bs_tready``      out The block accepts the word in this cycle
``bs_tdata[63:0]`` in  Bitstream word
``bs_tlast``       in  The word is the last word of its stream
================== === ====================================================

A word transfers when ``bs_tvalid`` and ``bs_tready`` are both high. The
words of a stream are, in order:

#. Word 0: initial state 0 in bits 31:0 and initial state 1 in bits 63:32.
#. Word 1: initial state 2 in bits 31:0 and initial state 3 in bits 63:32.
#. Words 2 onwards: the renormalization halfwords in the order in which the
   decoder reads them, the first halfword in bits 15:0, then 31:16, 47:32 and
   63:48. Unused halfwords of the last word are zero.

``bs_tlast`` marks the stream's last word. A stream with no halfwords ends
on word 1, and ``bs_tlast`` on word 0 is ignored. The next stream's word 0
follows the word with ``bs_tlast``. A stream carries no latent count: the
decoder takes it from the register ``LATENT_COUNT``.

The halfwords of a stream are consumed only by that stream. When its last
latent is decoded, any halfwords left in it are discarded up to its
``bs_tlast`` word. A renormalization that needs a halfword beyond the
``bs_tlast`` word reads zero, which only a malformed stream does.

Latent output
-------------

===================== === ================================================
Port                  Dir Description
===================== === ================================================
``latent_valid``      out An output word is offered
``latent_ready``      in  The consumer takes the word in this cycle
``latent_data[63:0]`` out Eight int8 latents
``latent_last``       out The word holds its stream's last latent
===================== === ================================================

Latent i of a stream (counting from 0) is in word i / 8, bits
8 (i mod 8) + 7 down to 8 (i mod 8). A latent is the decoded symbol minus 128,
as an int8 in two's complement. The last word of a stream holds its last
latent and is padded with zero bytes above it. The next stream starts a new
word. ``latent_valid`` stays high, with the word unchanged, until the word is
taken. While ``latent_valid`` is low, ``latent_data`` and ``latent_last``
have no meaning, and ``latent_data`` may be unknown after reset.
``latent_valid``, ``latent_data`` and ``latent_last`` do not depend on
``latent_ready`` in the same cycle.

APB
---

======================= === ================================================
Port                    Dir Description
======================= === ================================================
``apb_psel``            in  Select
``apb_penable``         in  Access phase
``apb_pwrite``          in  Write
``apb_paddr[11:0]``     in  Byte address, bits 1:0 ignored
``apb_pwdata[31:0]``    in  Write data
``apb_prdata[31:0]``    out Read data, valid while ``apb_pready`` is high
``apb_pready``          out Ends the access phase
``apb_pslverr``         out Error response, valid while ``apb_pready`` is high
======================= === ================================================

The interface follows AMBA APB with wait states (``apb_pready``) and error
responses (``apb_pslverr``). Strobes and protection are not implemented.
The register ``ID`` answers in the first cycle of the access phase. Every
other register is in the ``clk`` domain, so an access to it crosses over and
back and completes after a few cycles of each clock: at most 12
``apb_pclk`` cycles when ``clk`` runs at 741 ps, and no more at 667 ps,
counted from the first cycle of the setup phase to the cycle in which
``apb_pready`` is high, both included. ``apb_pclk`` may stop between
accesses.

Register map
~~~~~~~~~~~~

====== ================ ==== ====== ========================================
Offset Name             Type Reset  Description
====== ================ ==== ====== ========================================
0x000  ``ID``           RO   fixed  0x4544_4543 (ASCII "EDEC")
0x004  ``CTRL``         RW   0      Bit 0 ``RUN``, bit 1 ``CLEAR``, bit 2
                                    ``COUNT_EACH`` (below)
0x008  ``LATENT_COUNT`` RW   0      Bits 19:0, latents per stream (below)
0x00C  ``STATUS``       RO   0xE    Below
0x010  ``CYCLES``       RO   0      Counter, below
0x014  ``ISSUED``       RO   0      Counter
0x018  ``USEFUL``       RO   0      Counter
0x01C  ``DROPPED``      RO   0      Counter
0x020  ``HELD``         RO   0      Counter
0x024  ``STARVED``      RO   0      Counter
0x028  ``MISSES``       RO   0      Counter
0x02C  ``LATENTS``      RO   0      Counter
====== ================ ==== ====== ========================================

An access to any other offset completes in the first cycle of its access
phase, as ``ID`` does, with ``apb_pslverr`` high and reads zero, and a write
there changes nothing. A write to a read-only register
changes nothing and completes without error. Unused bits read zero.

``CTRL.RUN`` lets the decoder start a stream. A stream starts when the
decoder takes its word 0, which it does only while ``RUN`` is 1 and
``LATENT_COUNT`` is not zero. While ``RUN`` is 0 the decoder starts no new
stream, and a stream in progress is finished. Records and bitstream words are
still accepted while space lasts. Writing 1 to ``CTRL.CLEAR`` sets every
counter, ``STATUS.STREAMS_DONE`` and ``STATUS.OVERREAD`` to zero (section
Clear and the sticky flag). The bit itself always reads 0. ``CTRL.COUNT_EACH``
makes every stream wait for a count of its own (section Latent count).

Latent count
~~~~~~~~~~~~

``LATENT_COUNT`` holds the count that the next stream takes, and
``STATUS.COUNT_PENDING`` says whether that count has been written since the
last stream took it (design review, case R18). The rules are:

#. A write whose bits 19:0 are not all zero, while ``COUNT_PENDING`` is 0,
   loads the count and sets ``COUNT_PENDING``. It completes without error.
   Bits 31:20 are ignored.
#. A write while ``COUNT_PENDING`` is 1 completes with ``apb_pslverr`` high
   and changes neither the count nor the flag. This holds for every value,
   zero included.
#. A write whose bits 19:0 are zero, while ``COUNT_PENDING`` is 0, loads zero
   and leaves the flag at 0. No stream starts until a count that is not zero
   is written.
#. A stream takes the count in the ``clk`` cycle in which the decoder takes
   its word 0, and that clears ``COUNT_PENDING``. A write that the core takes
   in the same cycle is judged by the flag as it was before that cycle: if the
   flag was 0, the stream takes the old count and the written count, if it is
   not zero, is pending for the next stream, and if it was 1, the write is
   refused.
#. With ``CTRL.COUNT_EACH`` at 0, a stream also starts while no count is
   pending, and then takes the count that the stream before it took. One
   write therefore serves any number of streams of one length, and you write
   again only to change the length.
#. With ``CTRL.COUNT_EACH`` at 1, a stream starts only while ``COUNT_PENDING``
   is 1, so every stream takes a count written for it. Its word 0 waits at the
   head of the bitstream buffer until the count is written.
#. A read returns the count that the next stream will take. That is the
   value of the last write that the core took without refusing it since the
   core reset, or 0 if there was none.
#. The core reset sets the count, ``COUNT_PENDING`` and ``CTRL.COUNT_EACH``
   to 0. The APB reset changes none of them.

With ``COUNT_EACH`` at 0, a count applies to the first stream whose word 0 the
decoder takes after the write, and nothing tells you if that stream started
before the write arrived. A stream that is shorter than an APB write and its
status poll (60 to 160 ``clk`` cycles) can then take the previous length, and
every later stream is one count behind. So either write each new count before
you let the stream that needs it offer its word 0 on the bitstream port, or
set ``COUNT_EACH`` and write one count for every stream, each while
``COUNT_PENDING`` reads 0, that is after the stream before it has started. A write of ``LATENT_COUNT`` that an APB reset drops may
or may not have taken effect, so read ``STATUS`` and ``LATENT_COUNT`` after an
APB reset instead of writing again at once.

``STATUS`` holds:

======= ==================== ==============================================
Bits    Name                 Meaning
======= ==================== ==============================================
0       ``STREAM_ACTIVE``    The decoder is inside a stream, from taking
                             its word 0 until its tail is discarded
1       ``PARAM_EMPTY``      The parameter buffer holds no record that is
                             not yet retired
2       ``BITSTREAM_EMPTY``  The bitstream buffer holds no word
3       ``OUTPUT_EMPTY``     No latent or word is held anywhere after the
                             decoder
4       ``COUNT_PENDING``    ``LATENT_COUNT`` was written and no stream has
                             taken the count yet
5       ``OVERREAD``         Sticky: the decoder has renormalized a state
                             from a halfword past its stream's ``bs_tlast``
                             word since the core reset or the last
                             ``CTRL.CLEAR`` (from release 1.6)
15:6    reserved             zero
31:16   ``STREAMS_DONE``     Streams finished since the core reset or the
                             last ``CTRL.CLEAR``, modulo 65,536
======= ==================== ==============================================

Bits 3:0 show the block's state, and 0xE after the core reset is that of an
idle, empty block. Bits 4, 5 and 31:16 are registers that the core reset sets
to zero. ``CTRL.CLEAR`` also sets bits 5 and 31:16 to zero, but it leaves
``COUNT_PENDING`` as it is.
In release 1.5 and before, bit 5 reads 0 and ``CTRL.CLEAR`` leaves
``STREAMS_DONE`` as it is; release 1.6 changes both by a metal-only change
(ECO 2, specification section ECO 2).

Clear and the sticky flag
~~~~~~~~~~~~~~~~~~~~~~~~~

The core takes one APB access at a time, each in one ``clk`` cycle, and a
read returns the values that the registers hold in the cycle in which the
core takes it. A read and a write that start from the same ``apb_pclk`` edge
are taken in the same ``clk`` cycle, since both cross by the same
handshake. A register that changes in cycle C (at the ``clk`` edge that
ends it) therefore shows its new value to a read that the core takes in
cycle C + 1 or later, and its old value to a read taken in cycle C or
earlier. Since the core completes one access before it takes the next, a read
that software issues after the write of ``CTRL.CLEAR`` has completed always
shows the clear.

A stream ends, for ``STREAMS_DONE``, in the ``clk`` cycle in which the
decoder has decoded its last latent and has its ``bs_tlast`` word, whichever
comes later (the cycle at whose end ``STATUS.STREAM_ACTIVE`` falls). The flag
``OVERREAD`` is set in the cycle in which the decoder renormalizes a state and
its halfword queue holds no halfword of the stream, which happens only after
the stream's ``bs_tlast`` word has been taken and used up: the
renormalization then reads a halfword of zero (section Bitstream). A
well-formed stream never sets it. The flag tells you that a stream was
malformed, or was sent with a ``LATENT_COUNT`` longer than the one that it
was encoded with, and that the latents decoded from that point on are not
the encoder's. It is not a complete check. The unused halfwords of a
stream's last word are zero and are read without setting it, so a count one
to three latents too long can leave it at 0. A stream ends, for
``STREAMS_DONE``, no earlier than the cycle in which its last latent sets the
flag.

+----------------------------------------+--------------------------------------+
| Events in the same or in nearby cycles | Outcome                              |
+========================================+======================================+
| The core takes a ``CTRL`` write with   | ``STREAMS_DONE`` reads 0 after it:   |
| ``CLEAR`` set in cycle C, and a stream | the clear wins, and the stream is    |
| ends in cycle C                        | not counted                          |
+----------------------------------------+--------------------------------------+
| A stream ends in cycle C - 1, the      | ``STREAMS_DONE`` counts the stream   |
| clear in cycle C                       | in C - 1, then reads 0 from C + 1    |
+----------------------------------------+--------------------------------------+
| The clear in cycle C, a stream ends in | ``STREAMS_DONE`` reads 0 in C + 1    |
| cycle C + 1                            | and 1 from C + 2                     |
+----------------------------------------+--------------------------------------+
| The clear and a renormalization past   | ``OVERREAD`` reads 0 after it: the   |
| the ``bs_tlast`` word in one cycle     | clear wins over the set              |
+----------------------------------------+--------------------------------------+
| A renormalization past the             | ``OVERREAD`` reads 1 from C + 1 on,  |
| ``bs_tlast`` word in cycle C, no clear | and stays 1 through every later      |
|                                        | stream, well-formed or not, and      |
|                                        | through the APB reset                |
+----------------------------------------+--------------------------------------+
| The core reset asserted in the middle  | Both read 0 once the core is out of  |
| of traffic                             | its reset; a stream in progress is   |
|                                        | abandoned and is not counted         |
+----------------------------------------+--------------------------------------+

A write of ``CTRL`` with ``CLEAR`` set also writes ``RUN`` and
``COUNT_EACH`` from the same data, as any ``CTRL`` write does, and clears the
counters in the same cycle as ``STREAMS_DONE`` and ``OVERREAD``. A counter
event in that cycle is not counted. The APB reset
changes none of these registers.

Performance counters
~~~~~~~~~~~~~~~~~~~~

The counters are 32 bits wide, count in ``clk`` cycles while ``CTRL.RUN`` is
1, wrap at 2\ :sup:`32` and are cleared by the core reset and by
``CTRL.CLEAR``. A read returns a value captured in one ``clk`` cycle.

============= ==============================================================
Counter       Counts
============= ==============================================================
``CYCLES``    Every cycle
``ISSUED``    Passes loaded into the broadcast register
``USEFUL``    Passes of the current epoch judged at the compare stage (a
              hit or a miss)
``DROPPED``   Passes of an old epoch discarded at the compare stage
``HELD``      Cycles in which the hold register is high or a miss is open
``STARVED``   Cycles that are not held and in which the compare stage gets
              no pass because the front end found no record to read while
              none was held back from its write. A record on its way from
              the link into the parameter buffer counts as not yet arrived.
              A record that waits for a bank address or a slot of its bank's
              end queue to be released does not make a cycle starved.
``MISSES``    Misses acted on
``LATENTS``   Latents retired
============= ==============================================================

Once the block is idle, and when ``RUN`` was set before the first record
arrived, these identities hold exactly:
``ISSUED = USEFUL + DROPPED``, ``USEFUL = LATENTS + MISSES``, and
``CYCLES >= USEFUL + HELD + STARVED``. The block meets its throughput when
``CYCLES = USEFUL + HELD + STARVED``. The array holds at every stream
boundary, from the cycle in which the stream's last latent is judged until
the next stream's states are loaded: 6 cycles when the next stream's words 0
and 1 are already buffered and no words are left to discard, longer
otherwise. ``HELD`` counts them. The testbench prints the pass rate

    pass_rate_pct = 100 x USEFUL / (CYCLES - HELD - STARVED)

as ``FIGURE pass_rate_pct``, and compares ``USEFUL`` with the reference
model's pass count.

Scan and test
-------------

=================== === ====================================================
Port                Dir Description
=================== === ====================================================
``test_mode``       in  0 in functional mode, 1 in the scan modes
``scan_en``         in  Scan shift enable
``scan_in[23:0]``   in  Chain inputs
``scan_out[23:0]``  out Chain outputs
=================== === ====================================================

In functional mode hold ``test_mode`` and ``scan_en`` low. With
``test_mode`` high, both reset synchronizers and the APB side's synchronizer
of ``rst_n`` are bypassed (each reset comes straight from its port), every
SRAM returns its last registered write data in place of its read data, and
every clock gate is opened by ``scan_en``. The SRAMs' clock gates are
opened too, so scan shift may write any word of any SRAM, and the SRAM
contents are undefined after a scan test. Reset the block and send every
stream again after one.

``scan_out`` reads 0 whenever ``test_mode`` is low, from power-up on and
through every reset, in the RTL and in the routed block from release 1.2 on
(ECO 1 in release 1.2, the flow's scan stage from release 1.3). With ``test_mode`` high, ``scan_out[k]`` shows the last scan element
of chain k. In release 1.1 and before, the routed block showed the chains'
last flops at ``scan_out`` in functional mode too, where no reset clears them.

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own clock domain. Every other register resets
synchronously from the synchronizer's output. Since ``param_ready``,
``bs_tready``, ``latent_valid`` and ``apb_pready`` are gated by the
synchronizer outputs, they fall at the assertion of a reset at any phase of
their clock. A neighbour that samples them must be reset by the same reset.

``rst_n`` alone clears the whole core: both parameter banks, the bitstream
buffer, the pipeline, the decoder's states, the output buffer, ``CTRL``,
``LATENT_COUNT`` with ``STATUS.COUNT_PENDING``, ``STATUS`` (with
``STREAMS_DONE`` and, from release 1.6, ``OVERREAD``) and the counters.
The SRAM contents are not cleared, but nothing reads them before they are
written again. A stream in progress is abandoned, and after the reset you must
start again with word 0 of a stream and the first record of its first latent.

Core reset seen from the APB side
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The APB side learns of the core reset from a two-stage synchronizer of
``rst_n`` clocked by ``apb_pclk``. It samples the assertion as well as the
release, so no ``apb_pclk`` register ever takes the core reset while it
changes (design review, case R16). The APB side therefore sees ``rst_n`` fall
after the second ``apb_pclk`` rising edge that follows the fall, or after the
third when the fall comes too close to the first edge, and it sees the release
with the same delay. The synchronizer has no reset of its own and follows
``rst_n`` also while ``apb_presetn`` is low.

Once the APB side has seen the core reset, and until it has seen the release,
an APB access to any register but ``ID`` completes in its first access cycle
with ``apb_pslverr`` high and zero read data. ``ID`` is read without error
whenever the APB side is out of its own reset, the core reset
notwithstanding.

An access to a core register that is in progress when ``rst_n`` falls, or
whose setup phase comes before the APB side has seen the fall, completes with
``apb_pready`` high no later than the fourth ``apb_pclk`` rising edge after the
fall, or in its first access cycle if that comes later. It completes in one of
two ways:

- with ``apb_pslverr`` high and zero read data, when the APB side sees the
  reset before it sees the core's acknowledge, or
- without error, when the core took the access before its reset and the APB
  side sees the acknowledge first. A read then returns the register's value
  from before the reset, and a write took effect before the reset cleared the
  register.

The APB side decides in each ``apb_pclk`` cycle, and when it sees the core
reset and the acknowledge in the same cycle, the reset wins and the access
completes with ``apb_pslverr``. When the APB side sees the core reset it also
drops its request, and the core takes only a request that it sees rise after
it has left its reset, so a request raised just before the APB side saw the
reset is never performed after it. The core loads the read data and the
error bit of an access in the ``clk`` cycle in which it raises the
acknowledge, from registers that the reset does not change in that cycle, so
a reset that meets that cycle may leave the acknowledge undecided but never
the data. Both hold their values through the core reset.

No other outcome is allowed: an access never completes without error unless
the core took it, and the read data that comes with ``apb_pready`` is never
unknown. This holds in each state of the handshake (idle, waiting for the
previous acknowledge to fall, waiting for the acknowledge) and for a fall of
``rst_n`` in any ``apb_pclk`` or ``clk`` cycle, also when it meets the cycle in
which the core takes the request. After either outcome the register holds its
reset value, so a write must be repeated after the reset.

The core leaves its reset two or three ``clk`` edges after ``rst_n`` rises.
The APB side sees the release at least one ``apb_pclk`` cycle after it, so the
core is out of reset first as long as ``clk`` runs at least three times as
fast as ``apb_pclk``, as it does in functional mode. An access whose setup phase comes after
the release, but before the APB side has seen it, completes with
``apb_pslverr``. The first access after that is taken by the core.

``apb_presetn`` alone clears the APB side of the block: the access in
progress is dropped and the request handshake returns to idle. The core keeps
decoding and its registers keep their values. After ``apb_presetn`` is
released, the next access waits until the core has seen the dropped request
end, and still completes within the bound of section APB.

Minimum reset length: hold ``rst_n`` low for at least 4 ``clk`` cycles and
at least 4 ``apb_pclk`` cycles, whichever is longer, with both clocks running
(40 ns with the clocks of functional mode). Hold ``apb_presetn`` low for at
least 2 ``apb_pclk`` cycles. Both resets may be asserted and released at any
time relative to each other and to any transfer, once each domain has been
reset after power-up.

At power-up the APB side's registers hold unknown values until an
``apb_pclk`` edge has come with ``apb_presetn`` low, and an unknown request
could reach a core that is already out of its reset. Assert both resets at
power-up, and release ``rst_n`` no earlier than ``apb_presetn`` has been low
for its minimum length. Asserting both together and holding each for its
minimum does it, since the minimum of ``rst_n`` is the longer one (design
review, R28).

The 4 ``apb_pclk`` cycles of ``rst_n`` make sure that the APB side samples
the core reset, answers the access in progress with ``apb_pslverr`` and drops
its request, and that the core sees the request low, all before the core
leaves its reset. With 2 cycles a request raised in the edge at which the APB
side first sees the reset could reach the core just after its reset ends and
be performed, while the access completes with ``apb_pslverr`` (design review,
a later case of R16). A core reset that the APB side missed altogether would
leave an access waiting for an acknowledge that never comes.

While a domain is in reset, no port of that domain accepts or offers a
transfer: ``param_ready``, ``bs_tready`` and ``latent_valid`` are low while
the core is in reset, and ``apb_pready`` is low while the APB side is in
reset. They fall in the same cycle as the reset is asserted, because each is
gated by its synchronizer's output, which falls at once. The first transfer
can happen in the first cycle after the synchronizer's output rises.

Requests that meet on one resource
----------------------------------

+--------------------------------------+--------------------------------------+
| Requests                             | Outcome                              |
+======================================+======================================+
| A parameter write and a reissue read | The read goes first, the write waits |
| on one bank                          | while reads continue on its bank     |
+--------------------------------------+--------------------------------------+
| A parameter write and a new read of  | The record is forwarded to the front |
| the record being written             | end and written in the same cycle    |
+--------------------------------------+--------------------------------------+
| A parameter write and a new read of  | The read goes first                  |
| an older record on the same bank     |                                      |
+--------------------------------------+--------------------------------------+
| A bitstream write and a prefetch     | The read goes first, the write waits |
| read on one SRAM                     | a cycle                              |
+--------------------------------------+--------------------------------------+
| An output-word write and the drain   | The write goes first, the drain      |
| read on one SRAM                     | waits a cycle                        |
+--------------------------------------+--------------------------------------+
| An APB access during a core reset    | Completes with ``apb_pslverr``, or   |
|                                      | without error if the core took it    |
|                                      | before the reset (section Resets)    |
+--------------------------------------+--------------------------------------+
| Writes of ``CTRL`` and               | Take effect from the next stream     |
| ``LATENT_COUNT`` while a stream runs |                                      |
+--------------------------------------+--------------------------------------+
| A ``LATENT_COUNT`` write while       | Completes with ``apb_pslverr``,      |
| ``STATUS.COUNT_PENDING`` is 1        | nothing changes                      |
+--------------------------------------+--------------------------------------+
| A ``CTRL`` write in the ``clk``      | The stream starts under the ``RUN``  |
| cycle in which a stream takes its    | and ``COUNT_EACH`` from before the   |
| word 0                               | write                                |
+--------------------------------------+--------------------------------------+
| A ``LATENT_COUNT`` write in the      | The stream takes the count from      |
| ``clk`` cycle in which a stream      | before the write, and the flag from  |
| takes its word 0                     | before that cycle decides the write  |
+--------------------------------------+--------------------------------------+

A waiting write is held in the port's skid buffer, so ``param_ready`` or
``bs_tready`` may fall for a cycle. No order of requests loses, duplicates
or reorders a record, word or latent.

Latency
-------

For a latent that hits in its first window, the output-word register holds
it 20 ``clk`` cycles after the cycle in which its record's read was issued.
On an idle block, ``latent_valid`` rises 25 ``clk`` cycles after the cycle
in which the record of a stream's only latent transfers at the parameter
link, when that latent hits in its first window. One cycle is the port
register ahead of cycle 0, and four follow cycle 20: the SRAM write, the
drain read, the drain register and the port register.
