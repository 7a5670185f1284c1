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
     - Pointers carry two bits of the group number, and each of the four group numbers keeps its own end address.
     - Bank model (a group written behind the previous group in the same bank)
   * - R13
     - medium
     - Groups shorter than 12 records still stall the front end at a bank switch, since a bank address is released only when its latent retires (about 20 cycles after its read).
     - None. Two banks are part of the plan, and the specification states the limit.
     - Bench run ``short_groups`` prints its pass rate, which is below 100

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
     - Case ``tails`` (every stream's last latent misses) in run ``streams``, with the link never idle, late ``bs_tlast`` words, and gaps with back-pressure; ``model/murphi/pipeline.m`` (streams of 1 and 5 latents)
   * - R15
     - high
     - The halfword-queue hold case is waived once ``bs_tlast`` has arrived. Counted at the port or in the SRAM, a long stream would renormalize from halfwords not yet read.
     - None needed. The waiver counts ``bs_tlast`` only at the head of the bitstream buffer's read queue, and a read wins its SRAM over a write. The specification now says where.
     - Cases ``dense`` and ``long`` (every latent renormalizes, the buffer filled before ``RUN``) in run ``streams``
   * - R16
     - high
     - The port handshakes fall at the assertion of a reset at any phase of their clock. On the APB side, the core reset's ``apb_pclk`` copy feeds the response registers as data, so an assertion near an edge can end a failed access as good.
     - Open. The interface now says that neighbours must share the reset. Synchronizing the assertion in each receiving domain is the fix that remains.
     - Run ``reset_both`` asserts ``rst_n`` 1 to 100 ps before an ``apb_pclk`` edge, which zero-delay simulation passes but cannot judge; ``signoff/pending``
   * - R17
     - medium
     - A channel group of more than 256 records would wait for a ``param_last`` that can never be accepted.
     - None needed. A group ends at ``param_last`` or its 256th record, whichever comes first, and the next record starts a new group.
     - Run ``edges``: groups of 257, 256, 300, 600 and 520 records, with and without gaps
   * - R18
     - medium
     - One ``LATENT_COUNT`` register does not say which stream a new count applies to when streams run back to back.
     - The rule stands in the interface: a stream takes the count in the cycle it takes its word 0. A pending flag is not built, so software holds back a short stream's word 0 to change the length.
     - Run ``apb``: streams of 1,000, 600, 1,024 and 300 latents, the count written while a stream runs and between streams; ``signoff/pending``
