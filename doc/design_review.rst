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
     - Balanced H-tree with 16 taps, at most 25 ps of skew in the trunk, the trees below the taps built with a skew bound of 30 ps and padded to one latency. The clock gates are not at one depth: the trees behind them differ by up to 140 ps, and their arrivals spread over 115.6 ps (open, ``signoff/pending``; gates-trial-001 split them to 33.7 ps, but the copies did not prove equivalent).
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
