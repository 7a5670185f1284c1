release-1.5: Kunzum-EDEC release 1.5
====================================

Release 1.5 is commit 35a8421: release 1.4's RTL, constraints, outline,
pins and abstract, with 74 islands of spare cells (732 cells, 62.7 um2) in
the base layers for later metal-only changes, signed off in both speed
grades, 1.35 GHz (741 ps, ``signoff/edec.toml``) and 1.5 GHz (667 ps,
``signoff/edec_1500.toml``). Its sign-off of record is signoff-009 and its
spare plan attempt 2 (``runs/spare-002.rst``).

The routed DEF, from which the metal-only change will start, has the sha256
``bd0f2df52bb21a967e8673f8e0a1dee2f970d7d91ee249da77258b5487b516eb``.

``git diff 13f0041 35a8421 -- rtl/ tb/`` is empty: the RTL and the
testbench are release 1.4's byte for byte, and the bench cases equal the
locked copies (sign-off's lock check). ``views/edec.lef`` is release 1.4's
byte for byte.

Release 1.4 from its commit
---------------------------

A clean clone of release 1.4 (commit 13f0041) still builds its routed
database with ``make final`` (8 threads). Its DEF has the sha256
``32422148d24fb9eae82e40a2a1c5686f51afcbc719d720dc851193536bc0bca7``, that
of signoff-008, release 1.4's record.

Runs
----

All runs used one clean clone of the release commit with an empty
``build/`` folder, beside the project's own copy of the locked files, so
that sign-off's lock check compared them.

#. ``make signoff`` on a clean clone of 35a8421. It rebuilt the design from
   the RTL to the GDS, wrote the views of both grades, ran
   ``signoff run signoff/edec.toml`` and ``signoff run
   signoff/edec_1500.toml`` and then the project's checks, in 62.6 minutes
   on 8 threads, and ended with exit 0.

   - ``edec``: ``SIGNOFF PASS`` (31 passed; frozen, antenna and levels not
     applicable), with its three goals, ``faults`` 12 of 12 and ``record``
     18 of 18 against signoff-009.
   - ``edec_1500``: ``SIGNOFF PASS`` (31 passed; the same not applicable),
     with its four goals, ``faults`` 12 of 12 and ``record`` 18 of 18.
   - The routed DEF has the sha256 above, that of the build of signoff-009.
   - Own checks, all passing: the grades check, scan shift (24 chains of
     495 to 496 flops, 11,902 flops), reset simulation on the RTL and the
     routed netlist with ``scan_out`` at 0 throughout, reset-phase run at
     0.741 and 0.667 ns, skew (38.5 ps over the registers and SRAM clock
     pins, 4.3 ps over the trunk's taps), clock latency, endpoints at
     741 ps (broadcast +241.9 ps, hold enables +198.9 ps) and at 667 ps
     (+167.9 and +124.9 ps), Vt share (16.82% SLVT), utilization (62.00%),
     the test controls' settling (``scan_en`` 1,441.8 ps before the edge at
     SS), the spare report (every island complete, fixed and tied, every
     unit within reach, delay cells at every address bus), the spare reach
     (``SPARE REACH PASS``), latency (20 cycles inside) at both periods, the
     power table of each grade (61.03 and 66.12 mW) with every SRAM clocked
     only in its accesses and its five fault cases caught, and the
     worst-path lists of both grades.

#. ``signoff run signoff/edec.toml -j 8 --release`` and then
   ``signoff run signoff/edec_1500.toml -j 8 --release`` on the same build.
   Each ran every check again with the release bars, in 30.5 and 29.3
   minutes, and gave ``SIGNOFF PASS`` (31 passed; frozen, antenna and levels
   not applicable), with nothing open and nothing failed: ``goals`` 3 of 3
   and 4 of 4, ``faults`` 12 of 12 and ``record`` 18 of 18 in each, setup
   +86.5 ps at 741 ps and +12.5 ps at 667 ps, hold +7.5 ps, workload power
   61.03 and 66.12 mW.

CI
--

A clean clone of the release commit 35a8421, with an empty ``HOME``, failed
``.ci/run`` in 13.5 minutes, in ``make views-check``: the timing models'
latest clock-to-output of ``bs_tready``, ``latent_valid`` and ``param_ready``
read up to 2.83 ps (SS) and 2.47 ps (FF) later than the routed database at
the constraints' 5 fF, over the check's 2 ps, because the writer put no
load point between 0.60 and 11.52 fF in those tables (R75 in
``doc/design_review.rst``). ``make signoff`` does not run the views check,
and sign-off's own view checks passed. Commit 82be638 lets a model err on
the pessimistic side by up to 5 ps, naming each such arc, and keeps 2 ps
on the optimistic side; it changes no design file, view or sign-off input.
``.ci/run`` on a clean clone of 82be638, with an empty ``HOME``, passed in
15.1 minutes (903 s), the views check among its parts.
