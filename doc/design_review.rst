Design review
=============

The plan was reviewed against the requirements before design work began.
Each finding below was shown with a failing case, and the plan was changed
or the reason for leaving it is given. The last column names the test or
run that covers the finding. Bench runs are named by their ``+test``
plusarg in ``design.json``.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - critical
     - The first miss deadlocked the block: hold waited for the reissued pass at the broadcast register, which loads only while hold is low. A miss seen while held could flip the epoch in every held cycle.
     - The front end is not stalled by a miss. It drops its stages, flips its epoch and rewinds while the array holds. The miss ends when the reissued pass waits at the broadcast input. A held miss is acted on once.
     - Pipeline model (``model/murphi/pipeline.m``); bench run ``stress`` (misses on over 30% of latents, misses during back-pressure)
   * - R2
     - critical
     - A 16-bit CDF cannot hold 65,536. The top window's last edge wrapped to 0 and symbol 255 missed above forever. Weights above 4,095 wrapped the sum.
     - End edges are forced to 0 and 65,536 (17 bits). Each column saturates at 65,280 before adding its edge index.
     - Bench runs ``edges`` and ``malformed``; model against RTL bit for bit in every run
   * - R3
     - high
     - A stream's first latent decoded from unloaded states (records ahead of the bitstream, or a back-to-back stream before the previous tail was discarded).
     - Fourth hold case: the state the pass at compare needs is not loaded.
     - Bench run ``streams`` (back-to-back streams and a late bitstream); pipeline model
   * - R4
     - high
     - Releasing a bank only after its group's last latent left the front end idle about 20 cycles per group (85% at 64 records).
     - Addresses are released one by one as latents retire, and a group is written into a bank behind the release pointer.
     - Bench run ``workload`` (groups of 64 to 256); bench run ``short_groups``; bank model (``model/murphi/bank_handoff.m``)
   * - R5
     - high
     - The pass-rate figure was 100 by construction, and its check against the model failed on every miss.
     - Useful passes are counted at the compare stage, dropped passes apart. A cycle is starved only when the link offered nothing.
     - ``FIGURE pass_rate_pct`` in runs ``workload`` and ``stress``; counter identities checked in every run
   * - R6
     - high
     - The window base did not travel with the pass.
     - Base and epoch ride in the broadcast register, with a copy at the spine, and the compare stage returns them on a miss.
     - Model comparison in every run; repeated misses in ``stress`` and ``edges``
   * - R7
     - high
     - APB hung while the core was in reset, and a reset between the acknowledge and its sight replayed a write.
     - rst_n has a synchronizer in the APB domain. A core-register access during core reset ends at once with ``apb_pslverr``. The core accepts a request only after seeing it low once.
     - Bench runs ``reset_core`` and ``reset_both`` (access during and after reset, reset in each cycle of a handshake)
   * - R8
     - medium
     - A port accepted a transfer at the first edge of a reset.
     - Valid and ready outputs and ``apb_pready`` are gated by the asynchronously asserted synchronizer output.
     - Bench runs ``reset_core``, ``reset_apb`` and ``reset_both``; the arcs bounded in ``constraints/``
   * - R9
     - high
     - A fishbone clock trunk spreads arrivals by 56 to 84 ps over 140 um at SS.
     - Balanced H-tree with 16 taps, at most 25 ps of skew in the trunk, the trees below the taps built with a skew bound of 30 ps and padded to one latency. The plan's rule of one tree depth for every clock gate is withdrawn, since a gate's depth moves only the setup window of its own enable: in route-004 the gates sit 6 to 12 stages deep with arrivals spread over 115.6 ps, every gate enable met setup and hold (hold-enable endpoints +103.9 ps at SS), and the registers' skew was 38.3 ps against the limit of 60 ps. The skew limit, the trunk bound of 25 ps and setup and hold at every gate enable stay. A split of the gates reached 33.7 ps of spread but did not prove equivalent (gates-trial-001).
     - ``scripts/report_skew.tcl`` on the routed database (route-004: 38.3 ps over the registers and SRAM pins, 6.4 ps over the taps); sign-off's clock check (signoff-004: skew 33.0 ps, port registers 13.0 ps)
   * - R10
     - low
     - The plan put the SRAM pins on a short edge.
     - Wording fixed. R0 or MY still faces them to the channel.
     - ``scripts/check_floorplan.tcl`` (macro orientation)

Findings on later changes
-------------------------

The specification added to the plan. Each addition was reviewed in the same
way.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R11
     - high
     - With reads only from closed groups, the first group's fill left the front end idle with ``param_valid`` high, so the pass rate fell below 100.
     - The front end reads a group while it is written, and a read of the record being written is served by forwarding.
     - Bench run ``workload`` (pass rate 100 from the first group on); bank model (forwarding)
   * - R12
     - high
     - One length register per bank was overwritten when a short group closed while the previous group in that bank still had records to release.
     - Pointers carry two bits of the group number, and each of the four group numbers keeps its own end address. Superseded by the circular banks of R13, which keep a group-end flag per address.
     - Bank model (a group written behind the previous group in the same bank)
   * - R13
     - medium
     - Groups shorter than 12 records still stall the front end at a bank switch, since a bank address is released only when its latent retires (about 20 cycles after its read).
     - After the freeze: each bank is a circular buffer, a group starts where its bank's previous group ended, a flag per address marks group ends, and a record's location carries the whole read state (19 bits), so the writer waits only for a full bank.
     - Bench run ``short_groups`` (groups of 1 to 8 records, pass rate 100 required; 46.6% before); bank model (circular banks, rewinds across banks); fault ``short_groups_start_at_zero``

Findings of a second review
---------------------------

A second reading of the plan gave five more cases. Each was tested on the
design as it stood.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R14
     - high
     - A miss on a stream's last latent, with the next stream's passes behind it, could deadlock if the third hold case waited for the next stream's states.
     - None needed. The third hold case follows the decoder's own latent count, which a miss does not advance, so stale passes drain while hold waits for the reissued pass.
     - Case ``tails`` (every stream's last latent misses) in run ``streams``, with the link never idle, late ``bs_tlast`` words, and gaps with back-pressure; ``model/murphi/pipeline.m`` (streams of 1 and 5 latents); fault ``tail_waits_for_next_stream``
   * - R15
     - high
     - The halfword-queue hold case is waived once ``bs_tlast`` has arrived. Counted at the port or in the SRAM, a long stream would renormalize from halfwords not yet read.
     - None needed. The waiver counts ``bs_tlast`` only at the head of the bitstream buffer's read queue, and a read wins its SRAM over a write. The specification now says where.
     - Cases ``dense`` and ``long`` (every latent renormalizes, the buffer filled before ``RUN``) in run ``streams``; fault ``halfword_waiver_early``
   * - R16
     - high
     - The port handshakes fall at the assertion of a reset at any phase of their clock. On the APB side, the core reset's ``apb_pclk`` copy feeds the response registers as data, so an assertion near an edge can end a failed access as good.
     - After the freeze: the APB side sees ``rst_n`` through a two-stage synchronizer of its level (``edec_reset_state_sync``), so no ``apb_pclk`` register samples it while it changes; an access that meets a core reset ends with ``apb_pslverr`` or, if the core took it, with its data. The port handshakes stay as the interface states them, and the integration notes require core-domain neighbours to share ``rst_n``.
     - Run ``reset_both``: ``rst_n`` falls in each core cycle of a ``LATENT_COUNT`` read and write, and at 10 phases of each ``apb_pclk`` cycle of a ``STATUS`` read and a back-to-back ``LATENT_COUNT`` access (1 to 99 ps ahead of an edge among them), each access judged by the interface's rules; four-state run ``make reset-phase``: the APB block as a gate netlist, a first synchronizer stage unknown after an input change in its last 100 ps, ``rst_n`` at 50 phases in each of cycles -2 to 5 of a read and a write (800 resets); fault ``core_reset_unsynchronized`` (the old synchronizer) fails it
   * - R17
     - medium
     - A channel group of more than 256 records would wait for a ``param_last`` that can never be accepted.
     - None needed. A group ends at ``param_last`` or its 256th record, whichever comes first, and the next record starts a new group.
     - Run ``edges``: groups of 257, 256, 300, 600 and 520 records, with and without gaps; with ``RUN`` at 0 a group of 600 records fills both banks (512 to 516 records taken, 514 seen); fault ``group_without_count_limit``
   * - R18
     - medium
     - One ``LATENT_COUNT`` register does not say which stream a new count applies to when streams run back to back.
     - After the freeze: a pending flag (``STATUS.COUNT_PENDING``). A write fills the count and sets the flag, a stream takes the count at its word 0 and clears the flag, a write while the flag is set ends with ``apb_pslverr`` and changes nothing, and a stream with no count pending reuses the last count.
     - Run ``apb``: case ``counts``, streams of 1,000, 600, 1,024, 300 and 300 latents back to back, each count written while the stream ahead runs, three writes refused while the flag is set (zero among them), ``LATENT_COUNT`` and ``COUNT_PENDING`` read after every step; the flag read with a count pending, after refused writes, after an APB reset alone, after a core reset alone and after a zero write; fault ``count_write_while_pending``

Findings on the changes after the freeze
----------------------------------------

The changes for R13, R16 and R18 were reviewed in the same way, from the
requirements and the changed sections of the specification and interface
alone.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R19
     - high
     - With ``rst_n`` low for the then minimum of 2 ``apb_pclk`` cycles, an APB write whose setup phase ends at the edge at which the APB side first sees the reset raises its request, and the request can reach the core just after the core leaves its reset. The access ends with ``apb_pslverr``, but the write is performed after the reset.
     - The minimum of ``rst_n`` is 4 ``apb_pclk`` cycles (40 ns), so the APB side drops the request and the core sees it low before the core leaves its reset. The interface states both rules: the APB side drops its request when it sees the core reset, and the core takes only a request that it sees rise after its reset.
     - Run ``reset_both``: ``LATENT_COUNT`` reads and writes with ``rst_n`` low for the minimum, falling in every core cycle and at 10 phases of each ``apb_pclk`` cycle; after each, ``LATENT_COUNT`` and ``COUNT_PENDING`` are read back, so a write performed after the reset fails; fault ``request_taken_after_reset`` (the core takes a request still high from before its reset)
   * - R20
     - high
     - Streams shorter than an APB write and its status poll run back to back: the count for the next stream arrives after that stream has started with the previous count, and every later stream is one count behind, without notice.
     - ``CTRL.COUNT_EACH`` makes every stream wait for a count of its own (``count_ready`` into the decoder). The interface states the host rule for the default, which reuses the last count.
     - Run ``apb``: with ``COUNT_EACH`` set, streams of 100 and 37 latents, the second waiting with no count pending (``STATUS`` and the output words checked after 200 cycles) until its count is written; fault ``count_each_ignored``
   * - R21
     - medium
     - An assertion of ``rst_n`` that meets the ``clk`` edge at which the core raises the acknowledge and loads the read data could leave the data partly loaded while the acknowledge resolves to 1.
     - None needed. The read data and its error bit load under an enable made of registers only, which the reset does not change in that cycle, so only the acknowledge can be undecided. The interface now says so.
     - Run ``reset_both`` (``rst_n`` in every core cycle of an access, at random phases) and four-state run ``make reset-phase``: no access ends with unknown or stale data
   * - R22
     - low
     - The release order of the two sides (core first) holds only while ``clk`` is fast enough against ``apb_pclk``.
     - The interface states the condition: ``clk`` at least three times as fast as ``apb_pclk``, as in functional mode.
     - Text only
   * - R23
     - low
     - The reset behaviour of the refused write's error bit was not stated.
     - It holds through the core reset like the read data (interface).
     - Run ``apb``: after refused writes, an APB reset and a core reset, the first access that the core takes ends without error
   * - R24
     - low
     - Whether a zero count is judged on bits 19:0 or the whole word was not stated; one reading locks the flag.
     - The interface says bits 19:0, and bits 31:20 are ignored.
     - Run ``apb``: a write of ``0xFFF00000`` reads back 0 and leaves ``COUNT_PENDING`` at 0; in case ``counts`` a write of ``0x0010012C`` is a count of 300
   * - R25
     - low
     - The rule for a read of ``LATENT_COUNT`` contradicted the note on writes that an APB reset drops, and a written zero was called pending.
     - Reworded: the count of the last write that the core took without refusing it; a zero is never pending.
     - Text only
   * - R26
     - low
     - A parameter write that meets a reissue read was said to wait one cycle, where it waits while reads continue on its bank.
     - Reworded in the interface's table of requests that meet.
     - Text only
   * - R27
     - low
     - Which wins when the APB side sees the reset and the acknowledge in one cycle, ``ID`` during the APB reset, and a 300-record run were worded loosely.
     - The reset wins; ``ID`` reads whenever the APB side is out of its own reset; a 300-record run forms groups of 256 and 44 records.
     - Wording. Run ``reset_both`` and ``make reset-phase`` judge accesses that meet the reset and the acknowledge together; run ``reset_core`` reads ``ID`` in the first access cycle after an APB reset; run ``edges`` forms groups of 256 and 44 records from a 300-record run
   * - R28
     - medium
     - Found by the four-state reset simulation of the routed netlist, whose ``rst_n`` still lasted the old 4 ``clk`` cycles: the core left its reset before any ``apb_pclk`` edge had reset the APB side, took the unknown request and read ``COUNT_PENDING`` as unknown. At power-up, an APB side not yet reset could raise a request with unknown data that a core out of reset performs.
     - None in the design. The interface requires both resets at power-up, with ``rst_n`` released no earlier than ``apb_presetn`` has been low for its minimum; the minimum of ``rst_n`` (4 ``apb_pclk`` cycles) covers it when both are asserted together.
     - ``make reset-sim`` on the RTL and the routed netlist, both resets from an unknown state, ``rst_n`` for its 40 ns minimum, then ``ID``, ``STATUS``, ``CTRL`` and ``LATENT_COUNT`` read back (fails with ``rst_n`` at 4 ``clk`` cycles, as before)

Findings on the end queues
--------------------------

The end queues that replaced the group-end flags of the circular banks
(run area-001) were reviewed from the requirements, the specification and
the changed RTL and model, by working these cases through the RTL cycle by
cycle: a bank full of one-record groups, the queues at wrap, a reissue into
a group that has ended, and each reset alone in mid-group. Simulations of
the buffer alone against a reference of its specification (about 3.9 million
cycles in two states and 2 million in four, with rewinds, 256-record groups,
full and wrapped queues and resets of 1 to 4 cycles) and of the whole bench
with a probe of the pointers, and the Murphi model, confirmed the cases. The
logic of the queues was found right in every case; the findings are on what
the change does to the interface, on the text and on the tests.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R29
     - high
     - The interface promised that, from an empty block with ``RUN`` at 0, the link delivers 512 records in groups of 1 or of 256 records. With 16 slots a bank the block stores 32 groups: from empty it takes 34 records in groups of 1, 67 in groups of 2 and 265 in groups of 8 (514 before). A neighbour built to the old text, which preloads a tile of short groups before it sets ``RUN``, would wait for ``param_ready`` forever.
     - The interface states the limit: up to 16 groups whose latents have not retired in each bank, a group's last record waiting while its bank holds 16, and the records that the link delivers from empty in groups shorter than 16 records. The specification's note on the change says that it limits what the buffer stores in short groups. The capacity is not restored: decoding at the full rate needs only the 16 slots (R30), and a flag per address is the area that the change removes.
     - ``make param-buffer``, capacity part: from reset, with no retire, groups of 1, 2, 8, 16 and 256 records, each count against the interface's rule; fault ``end_queue_capacity`` (8 slots a bank) fails it. Bench run ``edges``: 512 to 516 records with ``RUN`` at 0 in groups of 256
   * - R30
     - medium
     - The specification's argument for 16 slots gave the wrong quantities (P at least 31 records behind W). At a wait for the end queue with one-record groups W is at least 32 records ahead of R, and at most 20 records lie between read and retire (2 in the read and the record queue, 4 in stages 2 to 5, 11 in stages 6 to 16, 3 in stages 17 to 19), so P is at least 12 records behind W. The margin is 12 records: 10 slots or fewer, or a pipeline 12 records deeper, would lose throughput.
     - The specification gives the right figures.
     - Bench run ``short_groups`` at 100.00% (signoff-006), in which a probe counted 8,278 cycles of a waiting writer and no bubble; faults ``end_queue_eight_slots`` (87.38%) and ``end_queue_overrun`` (a full queue overwritten: wrong output word)
   * - R31
     - low
     - Two sentences still named only a full bank as what holds a record back from its write: the starved tag in the specification and the ``STARVED`` counter in the interface.
     - Both name the end queue too.
     - Text only
   * - R32
     - low
     - Head and tail wrap at a power of two, so a slot count that is not one breaks the queues: with 12 slots ``param_ready`` became unknown at cycle 590 of ``short_groups``.
     - The slot count is ``1 << SLOT_BITS``, a power of two by construction.
     - ``make param-buffer-fault`` (``SLOT_BITS`` 3 must fail the capacity part); fault ``end_queue_eight_slots``
   * - R33
     - low
     - A slot's valid bit is set by its push before the pop mask clears it, which is safe only while the write permission reads the registered valid bit: a push and a pop of one slot in one cycle would lose the new group end.
     - None needed: a push needs the slot at the tail to be free at the start of the cycle, and a pop needs the head slot valid, so the two never meet on one slot. A slot popped in one cycle is pushed in the next at the earliest.
     - Murphi model (a write waits while the tail slot is valid; every written group end must stay queued); ``make param-buffer``, random part (full and wrapped queues, releases and writes in successive cycles)
   * - R34
     - low
     - The Murphi model with one slot a bank cannot tell P's lookup of any valid slot from a lookup of the head slot, and its copy without the valid bits failed on an undefined slot at reset rather than on a stale address.
     - The slots are defined at reset, so that copy fails on a stale match (group end misread), and a new copy with two slots looks up only the head slot and must fail.
     - ``make model``: copies ``bank_end_match_stale`` and ``bank_read_end_head_only``
   * - R35
     - low
     - ``write_last`` and the end queue's full flag now gate the write, which drives the parameter SRAMs' chip and write enables and ``param_ready``; these paths were not yet timed after routing.
     - None needed: on the routed design of route-006, with sign-off's SS parasitics in functional mode, the SRAMs' chip enables keep +164.2 ps, their write enables +145.5 ps and ``param_ready`` +54.0 ps.
     - Sign-off's ``slack`` check (signoff-006); the query above
   * - R36
     - low
     - Only ``short_groups`` reaches a wait for the end queue; no bench run resets the core while the queues are full.
     - A unit run of the buffer resets it while both queues are full and wrapped, then checks the first records after the reset.
     - ``make param-buffer``, random part

Findings on release 1.1
-----------------------

These findings were raised on release 1.1 and its records, each with its
failing case, and are closed in release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R37
     - medium
     - In functional mode ``scan_out`` showed each chain's last flop, which no reset clears: a four-state simulation of the chip read all 24 outputs unknown after reset, and they toggled with the datapath on wires that leave the west edge.
     - ECO 1 gates each scan output with ``test_mode`` on the routed database of release 1.1, so that it reads 0 whenever ``test_mode`` is low, as in the RTL.
     - ``make eco-reset-sim`` (``scan_out`` must read 0 from power-up on) and ``make eco-reset-sim-fault`` (fails on release 1.1); ``make eco-equiv`` and sign-off's ``equiv`` compare ``scan_out``; fault ``eco_chain_ungated``; run eco-001
   * - R38
     - low
     - CI ran its parts one after another and took 48 minutes, measured beside a sign-off run.
     - The parts were timed alone (1,435 s in all) and now run in three lanes under ``make -j3``, each with its thread count pinned and the sum within the 15 cores. With ECO 1 in, a clean clone took 21.5 minutes.
     - ``.ci/run``; the README's CI times
   * - R39
     - low
     - The README and the release records named releases 1.0 and 1.1 by tags, which a clone of the repository does not have.
     - Each release is named by its commit alone.
     - Text only
   * - R40
     - low
     - ``make reset-phase`` made its gate netlist of ``edec_apb_regs`` with an open synthesis tool, although the team's synthesis tool had not been seen to fail at that step.
     - The netlist now comes from the team's synthesis tool, with the synchronizers and clock gates kept as boxes, and the run fails when a box is missing.
     - ``make reset-phase``; fault ``core_reset_unsynchronized``
   * - R41
     - low
     - The utilization check passed anything within one point of 62%, so 62.9% would have passed in the frozen outline.
     - The check fails above 62.01%, the figure that sized the outline.
     - ``make report-utilization-fault`` (a floorplan at 62.6% must fail)

Findings on release 1.2
-----------------------

These findings were raised on release 1.2 and its records, each with its
failing case, and are closed in release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R42
     - low
     - The README's section on release 1.2 said that CI runs its parts in four lanes, while ``.ci/run`` and the README's CI section run three.
     - The section says three lanes.
     - Text only
   * - R43
     - low
     - The clean ``make signoff`` of release 1.2 ran on commit 6edaeeb, the commit before the release commit b6001fb, which changed one fault's entry and one make target. Only the ECO's ``--release`` run ran on the release commit.
     - For release 1.3 both ``make signoff`` and ``signoff run signoff/edec.toml --release`` run on a clean clone of the release commit itself, and the record names that commit.
     - ``runs/release-1.3.rst``
   * - R53
     - medium
     - ``make signoff`` ran the sign-off command without a thread count, so its faults check built and ran the planted copies at the command's own default. On a clean clone of the first release 1.3 candidate (11db4a8) the machine ran out of memory in that check and ended the command, after every other check had passed.
     - The target passes ``-j $(THREADS)`` (8), as every other sign-off target does.
     - ``make signoff`` on a clean clone of the release commit (``runs/release-1.3.rst``)

Findings on the SRAM clock gating
---------------------------------

The gating of the SRAM clocks and the scan output gates of the scan stage
(release 1.3) were reviewed from the requirements, the specification and
the changed RTL and flow, by working cases through them: reads whose data
is used one or more cycles after the access, a write beside a read of
another macro, back-to-back accesses, enables that glitch, arrive late or
are unknown after power-up, a reset in mid-access, shift and capture with
the bypass register, the clock tree and hold at the macro inputs, and the
scan output gates in each mode and through the repairs. The design was
found right in every case. A copy of the wrappers that returns a poison
word in every cycle but the one after an access passed every bench run and
the parameter buffer's unit run (300,000 cycles with 161 resets), and
failed at once with the probe inverted, so no user takes read data late.
This probe is not kept in the repository. The findings are on the text,
the records and the tests.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R44
     - medium
     - The specification said that the tree builder balances the gated macro pins with the registers, with no run to show it. Earlier records saw SRAMs clocked on a tree of their own (cts-trial-001) and late leaves at the SRAM pins (route-001), and the change removed the hooks that dealt with both.
     - The specification now gives the run. In signoff-007 the SRAM clock pins arrive 315.4 to 335.9 ps after ``clk`` at SS, inside the registers' 304.0 to 336.5 ps, the skew over both is 32.5 ps, and sign-off's setup and hold pass in every mode and corner, with +16.3 ps of hold at the macro inputs at FF (release 1.2: +12.0 ps).
     - ``make report-skew`` (limit 60 ps over the registers and SRAM clock pins); sign-off ``slack`` and ``clocks`` (signoff-007)
   * - R45
     - medium
     - The power text said that almost all of the SRAMs' 42.1 mW was clock power, gave no expected result, cited no source for compiled SRAMs and no run for the access rates, and the 70.0 mW goal stood without its basis.
     - The text gives the breakdown (29.0 mW at the clock pins, 1.0 mW leakage, 12.0 mW fixed), the expected saving of about 22 mW as an estimate on the kit's model, the run's 21.97 mW, the access rates from power-001, the goal as one decode pipe's budget, and the compiled SRAM's internal gating as an assumption, since the kit has no compiled view.
     - runs/power-001.rst; sign-off's ``power`` and ``goals`` (signoff-007)
   * - R46
     - medium
     - The hand-off note and the README still described release 1.2, with ``make eco-views``, ``views/eco1/`` and release 1.2's skew and power, which the change removes or moves.
     - Both are rewritten from signoff-007, with the views back in ``views/``.
     - ``make views views-check``; sign-off's ``rebuilt``
   * - R47
     - low
     - The specification promised that the macro keeps its read data between accesses. The kit's own model drives it unknown after an edge with ``ce_in`` low, so a compiled SRAM need not hold it.
     - The text says that read data is valid only in the cycle after its access, and that no user takes it later.
     - The review's probe run above. No committed test fails on a user that reads late, which is listed as a weakness.
   * - R48
     - low
     - The enable check's text left out the gate's hold time, called the check a little tighter than the macro's ``ce_in`` where the gate runs about 100 ps ahead, and said it was timed in every mode, while shift leaves it to the test enable and ``scan_en`` is timed in none.
     - The text is corrected, gives the access gates' worst enable slack (+69.1 ps setup at SS, +102.2 ps hold at FF) and the reason that ``scan_en`` is left untimed (held by case analysis in each mode and changed only between shift and capture).
     - Sign-off ``slack`` (signoff-007)
   * - R49
     - low
     - Nothing guarded the saving. A gate stuck open, or a macro wired to ``clk``, passes every functional test, and one parameter macro clocked in every cycle costs about 1.9 mW, which the goal of 70.0 mW would not catch.
     - ``make power-table`` requires each macro's clock edges on the workload to equal two for each access cycle (within 2%), from sign-off's activity.
     - ``make power-table-fault`` (the output macro O1 clocked in every cycle must fail); the check also fails on release 1.2's run. Fault ``access_gate_reads_only`` (bench ``workload``) for lost writes.
   * - R50
     - low
     - The clock tree section still gave 193 clock gates, where the routed design has 225 of ``clk``.
     - The count is taken from signoff-007.
     - ``make report-skew`` header
   * - R51
     - low
     - Three facts for the user were missing: scan shift writes the SRAMs at random, so their contents are undefined after a scan test, a compiled SRAM put in later sees edges only in access cycles, and the flow sizes the gate to ICGx4.
     - The interface and the specification state them. A compiled SRAM's needs at power-up are listed in the hand-off note as a point to check.
     - Text only
   * - R52
     - low
     - The new text strung facts with a colon and overused a few words.
     - Rephrased.
     - Text only

Findings on the 1.5 GHz grade
-----------------------------

The second speed grade (release 1.4) was reviewed from the requirements, the
specification's section Speed grades, the constraints, the flow's period,
the two sign-off configurations and their design files, the synthesis
estimate, the views and the hand-off documents, by working cases through
them: a scan input in each mode, a flow period set apart from the grades, a
file added to one configuration only, the hand-off read at each period and
the test controls at the chip. No RTL changed. The scan inputs' new
constraints were found to leave no path unchecked in any mode.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R54
     - high
     - The hand-off documents contradicted the committed views: the integration note listed only the 741 ps constraints, gave ``clk`` and the reset bounds as 741 ps, said that func times every ``scan_in`` against ``apb_pclk`` and quoted release 1.3's figures, and the interface and README gave 741 ps only.
     - The integration note, the interface and the README give both grades: files, clocks, bounds, the scan inputs' clocks, reference pins, margins and power at each period, from the sign-off runs of this database.
     - ``make views-check`` at both periods; the release record ``runs/release-1.4.rst`` against ``views/``
   * - R55
     - high
     - The views came from a database that no committed run signed off: only slack, clocks and electrical had run at 667 ps, ``edec.toml`` had not run on it, and ``runs/signoff.csv`` held release 1.3's figures only.
     - Both configurations run whole with ``--record`` on the routed database, and the README says signed off only after both pass.
     - ``runs/signoff-008.rst``; ``make signoff`` on a clean clone of the release commit (``runs/release-1.4.rst``)
   * - R56
     - medium
     - The faster grade's hand-off period was the flow's period. Setting ``flow/period.mk`` to 650 ps for margin would have written the 1.5 GHz views, the endpoint report and the views check at 650 ps, and the rebuilt check would still have passed.
     - The grades' periods (741 and 667 ps) stand in the Makefile apart from the flow's, which may be no longer than the faster grade's. ``scripts/check_grades.py`` holds each configuration's func period, design file and period goal to its grade.
     - ``make grades-check`` and ``make grades-check-fault`` (a configuration at 650 ps, a flow at 700 ps), in CI
   * - R57
     - medium
     - ``designs/edec_1500.json`` and ``signoff/edec_1500.toml`` were hand copies: an RTL file or bench run added to ``design.json``, or a fault added to ``edec.toml``, would have been missing from the faster grade, and nothing would have noticed.
     - The grades check requires the two design files to be equal but for ``clk``'s period and target, and the two configurations to be equal but for the design file, the func period, the period goal and the hand-off constraints.
     - ``make grades-check-fault`` (a design file that lost an RTL file), in CI
   * - R58
     - medium
     - Every hand-off SDC holds ``scan_en`` by case analysis, so it is timed in no mode, and nothing told the chip how early it must settle. Its buffer tree to 12,129 endpoints is sized for slew only.
     - ``scripts/report_scan_enable.tcl`` frees ``scan_en`` and ``test_mode`` in turn in the capture constraints and times them from the mean clock arrival. The integration note gives the settling time at SS and FF and states that both are tied low in func in both grades.
     - ``make report-scan-enable`` (in ``make reports`` and CI)
   * - R59
     - low
     - Setting the synthesis estimate's tree latency to 0 was said to remove its register skew too, which the help defines as a share of the latency.
     - No change: the estimate's figures line reads skew 0 and derate 0 at the default as well, so no skew allowance was lost. Synthesis does not model the 5% clock-tree derate at all, which is one cause of the 21.8 ps that attempt 1 lost from placement to route; speed-001 names it.
     - ``runs/speed-001.rst``
   * - R60
     - low
     - The endpoint report read the functional constraints without ``::clock_tree_built``, so its port delays counted from the ideal clock. Its judged endpoints are internal, so no figure moved.
     - The script sets the variable before reading the constraints.
     - ``make report-endpoints`` (same figures before and after)
   * - R61
     - low
     - The rule that chain 0 starts with ``apb_pclk`` registers and the others with ``clk`` registers, on which the func constraints of ``scan_in`` rest, was checked only inside the scan stage, with no test that the check fails.
     - The check stands in ``flow/scan_chain_starts.tcl`` with a fault case. The chain list in the constraints stays written out, since the scan stage stops the flow before it could differ.
     - ``make scan-chain-starts-fault`` (in CI)
   * - R62
     - low
     - The faster grade ran fewer of the project's own checks: the reset-phase bench fixed ``clk`` at 741 ps, and the early sign-off ran for one configuration.
     - The reset-phase bench takes the period as a plusarg and ``make reset-phase`` runs at 0.741 and 0.667 ns; ``make early`` runs both configurations.
     - ``make reset-phase`` and ``make early`` (in CI)

Findings on the spare cells
---------------------------

The section Spare cells of the specification was reviewed against the
release 1.4 netlist, its routed DEF and slack at 667 ps, and the cell
libraries, by a reviewer with no part in it. Findings that are still open
are marked so. Attempt 2 of the spare plan (``runs/spare-002.rst``) took up
R63, R64 and R67 to R71; R74 came from a trial of attempt 2.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R63
     - high
     - The reach charges the path's own driver 2.6 ps/fF (a BUFx2). The median driver of the 11,904 register data nets costs 15.2 ps/fF at SS, and half are xp33 RVT cells at about 19 ps/fF. With the median driver the reach is 19 um in the columns and 13 um in the APB registers, and 1,377 registers cannot take one NAND2 on their data net at their own slack. A stronger original driver is no metal-only change.
     - Fixed in attempt 2. The reach is now taken per endpoint (register data pin, clock-gate enable, SRAM input) from its own driver's delay per unit of load in the SS Liberty and its own slack, with the weakest spare gate (8.24 ps/fF); gate islands fill the places too far from a full island; the stronger-driver remedy is gone from the text. On release 1.5's routed database 94.3% of the 12,721 endpoints have an island with gates within their own reach at 667 ps and 99.99% at 741 ps; 675 fall short and 47 take no gate at 667 ps, which the specification lists.
     - ``make report-spare-reach`` (in CI; at least 75% of each unit at 667 ps and 99% at 741 ps), ``make report-spare-reach-fault`` (the islands of columns 2 to 4 taken out); ``runs/spare-002.rst``
   * - R64
     - high
     - On the register places of release 1.4, ``u_apb_regs.g_counter[7].count[30]`` at (160.7, 4.2) um lay 27.6 um from the nearest island, over the APB reach of 26 um.
     - Fixed in attempt 2: the box that holds the APB registers gets gate islands to 13 um, and the APB endpoints' own reach covers 95.6% of them at 667 ps. For full islands the farthest APB register lies 24.2 um away against the table's 26 um, and 30.2 um with the buffer's delay counted at release 1.5's slack.
     - ``make report-spares`` and ``make report-spare-reach`` (in CI), on each routed database
   * - R65
     - medium
     - The register-bit example folded the new flag into STATUS beside ``STREAMS_DONE``; bits 6 to 15 have 12 to 30 ps at 667 ps, too little for the OAI21 and its detour, the example used four gates where the table said two, and the flag had no reset.
     - The example now uses bit 5 (65.5 ps), clears the flag with ``_15246_`` (core reset or ``CTRL.CLEAR``), and the table counts two gates for the bit and two to read it.
     - ``doc/specification.rst``, section Spare cells
   * - R66
     - low
     - The clear example used a ``clear`` net that synthesis had merged away; making it would have taken a third NOR2.
     - The example now moves the keep pins onto ``net2284`` and the reset pins onto ``_15246_``, which carry the reset and ``CTRL.CLEAR`` together, so it takes one NOR2, one INV and the BUFx6f.
     - ``doc/specification.rst``, section Spare cells
   * - R67
     - medium
     - The hold kind gives four delay cells within reach of a place, but a hold miss at an SRAM input comes on a bus: ``u_sram_b1`` has eight address pins, four already padded, and only island west_2 is within reach. Four HB1xp67 in series also cost about 115 ps of setup at SS.
     - Fixed in attempt 2: a delay island of eight HB1xp67 stands at each pair of facing address buses (B0 and B1, P0 and P2, P1 and P3, O0 and O1), and the report counts the delay cells within 20 um of each macro's address pins: 8 at every north macro, 12 at the output macros. One cell adds about 28 ps at SS, which the specification states; a bus needing more than one cell a pin takes the full islands' cells too.
     - ``make report-spares`` (in CI), section SRAM address buses
   * - R68
     - medium
     - NOR2xp33 costs 14.6 ps/fF at SS against 7.5 for the NAND2xp5 on which the reach rests, so a change ending in the NOR2 reaches 25 um in the columns and 16.5 um in the APB registers.
     - Fixed in attempt 2: NOR2x1 in every full and gate island (1.9 um2 more), and the reach rests on the weakest gate of the mix, the AOI21xp5 and OAI21xp5 at 8.24 ps/fF.
     - ``make report-spares`` (mix of every island), ``make report-spare-reach`` (model line)
   * - R69
     - medium
     - A spare flop used by a change keeps its scan input and scan enable tied low, and a spare clock gate its test enable, so the new bit is not scanned and its gate is not forced on in test.
     - Fixed in attempt 2: the specification's Using a spare gives the rule (the clock gate's SE onto ``scan_en``, the flop stitched into one of the two chains of 495 flops, so that two used flops fit within the one-flop balance). The scan check counts a spare flop with its SI off the tie net as used and requires it on a chain; the scan shift simulation counts it with the chained flops.
     - ``make check-floorplan-fault`` (a used spare flop left off the chains fails ``scan_chains``); no changed database has been simulated yet
   * - R70
     - low
     - The slack behind the reach table took every pin named D, 594 of them on logic gates, and no clock-gate enable or SRAM input. The top level's 74.4 ps came from logic pins only; the columns' registers alone give 104.2 ps.
     - Fixed in attempt 2: the reach report takes register data pins, clock-gate enables and SRAM inputs only, grouped by unit, 12,721 endpoints.
     - ``make report-spare-reach`` (in CI)
   * - R71
     - low
     - The band under the north macros (y 21.6 to 24.3 um) carried more M4 and M6 tracks in release 1.4's routing than the excluded trunk band, and nine column islands sit in it; three islands sit in macro pin channels.
     - Fixed in part in attempt 2: the band of 2.7 um under the north macros' halos is kept out. The pin channels between facing north macros are not: the address pins of B0 and B1, P0 and P2, P1 and P3 face each other there, and the delay islands for a hold fix on those buses belong beside them. On attempt 2 global routing left one gcell edge one track over its adjusted capacity (with free tracks; no area of the die over 100%), and detailed routing ended with no violation.
     - ``runs/spare-002.rst`` (routing and picture)
   * - R74
     - medium
     - A trial of attempt 2 (the column islands' order reversed) came out of the clock-tree stage's repair with 25,353 cells resized, 13,729 of them to another threshold, for a miss of 1.1 ps, and the routed design had 27.21% SLVT cells, over the 25% limit. The flow's repairs turn a small change of the floorplan into a large change of the cell mix.
     - Open: nothing in the flow bounds that repair's sizing. The release database has 16.82% SLVT; a metal-only change does not run the repair.
     - ``make report-vt`` (in CI) fails above 25%; ``runs/spare-002.rst``
   * - R75
     - low
     - The timing models of release 1.5 tabulate the latest clock-to-output of ``bs_tready``, ``latent_valid`` and ``param_ready`` at loads of 0.60 and 11.52 fF and none between, where release 1.4's started at 5.98 fF. Linear interpolation at the constraints' 5 fF reads them up to 2.83 ps (SS) and 2.47 ps (FF) later than the routed database, and ``make views-check`` failed its 2 ps bound on a clean clone.
     - The check now allows a model to err on the pessimistic side (a later latest output, an earlier earliest) by up to 5 ps, names each such arc, and keeps 2 ps on the optimistic side. A fault case moves both delay tables of the late arc from ``clk`` to ``latent_last`` 3.5 ps early in a copy of the slow model (``latent_last`` matches the database to 0.4 ps, so it reads 3.1 ps optimistic, inside the band that the pessimistic side allows), and the check fails it. Open: the writer's choice of load points is not controlled.
     - ``make views-check`` and ``make views-check-fault`` (in CI; ``tests/cases/views_optimistic_arc.py``); ``doc/integration.rst``, Known limits
   * - R72
     - low
     - The specification counted 18 cells an island; the mix has 17 (33 islands, 561 cells).
     - Corrected.
     - ``make report-spares`` (island table)
   * - R73
     - low
     - V7 was listed among the layers a metal-only change may touch, but it only joins the M7 straps to the M8 grid.
     - Corrected: a change may touch V1 to V6 and M2 to M7.
     - ``doc/specification.rst``, section Spare cells

Findings on ECO 2
-----------------

The section ECO 2 of the specification, the interface's section Clear and
the sticky flag, ``eco/rtl.patch`` and the ECO stage were reviewed against
release 1.5's routed netlist and the ECO's, by a reviewer with no part in
them. The reviewer traced the keep and reset terms, the set term and the read
of bit 5 through both netlists, evaluated them over all their inputs, and
found the logic of the change correct. R83 came from writing the testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R76
     - high
     - The ECO's bench still checked release 1.5's rule that ``CTRL.CLEAR`` leaves ``STREAMS_DONE`` alone, so 8 of 12 runs failed on the patched RTL, and no run read past a stream's last word, so the set term, the read of bit 5, a clear against a set and the flag's life through an APB reset had no test. The planted fault ``eco2_clear_bit0_kept`` would have failed for the wrong reason.
     - ``eco/tb.patch`` clears the model's ``STREAMS_DONE`` and ``OVERREAD`` at every accepted ``CLEAR``, and adds directed tests: a clear swept cycle by cycle across a stream's end (same cycle, one before, one after, each required to be reached), the flag set by a stream decoded four latents past its end, held through an APB reset and a well-formed stream and cleared by ``CLEAR``, a clear swept against a set, and a core reset in mid-traffic clearing both. On release 1.5's RTL 9 of 12 runs fail with the new checks' messages.
     - Bench runs ``apb``, ``malformed`` and ``reset_core`` (``make eco2-bench``, in CI); ``make eco2-bench-fault``; fault ``eco2_clear_bit0_kept`` (gatesim on the ECO's netlist)
   * - R77
     - medium
     - The project's own equivalence run (which pairs registers by name) ended with no answer on the ECO's netlist, since the spare flop and clock gate have no partner by name in the patched RTL. Run again with the core and APB resets named, it still found no relation within its 20-minute budget.
     - Sign-off's ``equiv`` (against the resynthesized patched RTL) and ``rtl`` checks prove the ECO's netlist, and CI runs ``equiv`` on it. Open: the own run stays out of CI for the ECO.
     - ``make eco2-layout-checks`` (in CI, ``equiv``); ``runs/eco-002.rst``
   * - R78
     - medium
     - While it cleared five violations of its own, the router moved the wires of ``_05540_``, an SRAM output of P0 whose pins the change did not touch, onto M5 with four VIA56. The stage's report listed 18 rerouted nets and left it out, so the timing report missed it.
     - The stage compares every net's wires with the start after routing and reports the nets that the router moved; ``_05540_`` is listed and timed. Open: the router is not kept from moving a neighbour (the move stays on M5, a layer that a metal-only change may touch).
     - ``make eco2`` (report ``5_2_eco2.rpt``), ``make eco2-timing`` (in CI)
   * - R79
     - medium
     - With 496 flops chain 12 no longer inverts at ``scan_out``, so the chip's patterns for chain 12 change, but the hand-off still gave 11,902 flops and chain 12 as 495 and inverted, and the specification still let two used flops onto the chains.
     - The hand-off's scan table and the specification give chain 12 at 496 flops, not inverted, 11,903 flops in all, and only chain 0 left for another used flop.
     - ``make eco2-scan-shift`` (in CI)
   * - R80
     - low
     - The flag's flop, clocked by a spare gate on a leaf ahead of the gated branches, is the earliest register of the tree (285.6 ps against 299.4 ps for release 1.5's earliest), which widens the core skew from 38.5 ps toward the 60 ps limit.
     - The specification says so, and the run record gives the skew of the ECO's database.
     - Sign-off's ``clocks``; ``make eco2-reports`` (report-skew); ``runs/eco-002.rst``
   * - R81
     - low
     - The interface said the flag tells software that a stream was sent with too long a count, but the zero halfwords that fill a stream's last word are read without setting it, so a count one to three latents too long can leave it at 0.
     - The interface says that the flag is not a complete check and why.
     - ``doc/interface.rst``, section Clear and the sticky flag
   * - R82
     - low
     - The section ECO 2 gave the reset pins' distance as 25 to 30 um (18.8 to 28.4 um in the DEF), said its slack table covered every changed net, and the registers' interface did not name ``event_overread``. The change kinds described a different path than the change as made.
     - Corrected, and the change kinds point to section ECO 2.
     - ``doc/specification.rst``
   * - R83
     - low
     - The sweep of the bench takes a read and a write started from one ``apb_pclk`` edge to be taken in the same ``clk`` cycle, which the interface implied but did not state, and the interface did not say whether a counter event in the clear's cycle counts.
     - The interface states both (one handshake for reads and writes; the event is not counted).
     - ``doc/interface.rst``; bench run ``apb``
   * - R84
     - low
     - The ECO's sign-off configurations named committed views in ``views/eco2`` that did not exist yet.
     - ``make eco2-views-release`` wrote them; the LEF equals release 1.5's byte for byte.
     - Sign-off's ``rebuilt`` check of both ECO configurations
   * - R85
     - medium
     - The ECO's own fault ``eco2_clear_bit0_kept`` named sign-off's ``gatesim`` check as its catch. Planted under that check, the fault's 96 gate-level runs (12 runs of the patched bench with four seeds, on the routed and the synthesized netlist) go one after another on one core: 60 minutes in the copy with the fault and about 50 in the clean copy. The release run of ``edec_eco2`` took 2 h 36 min, 2 h 3 min of it in ``faults``, and ``make signoff`` with the release bars for all four configurations did not fit in the time that one clean-clone run has.
     - The fault's command is ``make eco2-gatesim``: the same ``gatesim`` check of the same configuration, run on its own on 8 threads in the fault's copy, with the failure text of the clear test as the catch. It stays a release-only fault.
     - ``make eco2-gatesim`` on the ECO (24 of 24 pass) and on a copy with the fault planted (``gatesim`` fails all 12 runs on the routed netlist, the first with the clear test's message; 21.8 min on 4 threads beside other runs; the clean ECO 17.8 min on 4 threads and 10.9 min on 8); sign-off's faults check of ``edec_eco2`` with the command (13 of 13 caught, run with ``--only faults`` on a copy of the configuration without ``release = true``); the faults check with ``--release`` is the next release run's
