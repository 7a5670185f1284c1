mutant-proof-001: the surviving CDF slope mutant
================================================

Sign-off's mutants check leaves one survivor (survivor 6), in
``rtl/edec_cdf_pwl.sv`` line 54::

    assign slope_next = segment[6] ? 8'd0 : CDF_SLOPE[segment[5:0]];

The mutant inverts bit 5 of the constant ``8'd0``, so segment 64 gets a slope
of 32. Only position 2,048 (z of 1,024 or more) selects segment 64, and its
fraction is zero, so the slope is multiplied by zero and the CDF value stays
4,095. Sign-off's own proof of the mutant did not finish within its minute,
so the mutant is proved here instead.

What was proved
---------------

``make mutant-proof`` writes a copy of ``edec_cdf_pwl`` with the one bit
inverted (``tests/cases/mutant_cdf_slope.tcl survivor``) and proves it equal
to the original at the module's ports with the equivalence checker. The proof
is sequential, with the registers left free and in both directions. Because
the checker takes a gate netlist as its candidate, the copy is synthesized
first and its netlist is proved equal to the copy's own RTL. The two proofs
together make the mutated module equal to the original. The module is proved
once for all 30 instances (10 columns, 3 evaluators each).

The lookup's registers have no reset. A position that the logic never loads
can be present at power-up (0xFFF, for example), and with a slope of 32 and a
nonzero fraction it reaches the output once. Each proof therefore starts
after three clock edges with ``hold`` low. The first loads the position from
the offset, the second loads the slope and fraction from it, and the third
loads the CDF value. The other inputs are free during those edges and after
them. The core reset gives the lookup these edges, because it must last at
least 4 ``clk`` cycles and the hold register is cleared at its first edge,
which leaves at least three enabled edges before the reset ends.

Results
-------

The run used 4 threads on the lookup, its table and the clock gate wrapper as
of commit 3928d4c. The whole target took 28.5 s and at most 0.44 GB.

==================== ===================== ======================== ============== ===== ======
Proof                Golden                Candidate                Verdict        Exit  Time
==================== ===================== ======================== ============== ===== ======
survivor_synthesis   survivor copy, RTL    survivor copy, netlist   EQUIVALENT     0     1 s
survivor_original    original RTL          survivor copy, netlist   EQUIVALENT     0     21 s
fault_synthesis      fault copy, RTL       fault copy, netlist      EQUIVALENT     0     1 s
fault_original       original RTL          fault copy, netlist      NOT-EQUIVALENT 1     3 s
==================== ===================== ======================== ============== ===== ======

The checker's lines for each proof are kept in
``tools/logs/mutant-proof-001.txt``.

Fault case
----------

The same proof must fail on a bit that matters. The fault copy
(``tests/cases/mutant_cdf_slope.tcl fault``) makes the same change, 0 to 32,
in the slope of segment 63 in ``rtl/edec_cdf_table.svh``. Positions 2,016 to
2,047 select that segment with fractions of 0 to 31. The checker found the
difference in 3 s, at output ``probability[10]``.

The target passes only when the survivor's proofs end with exit 0 and the
fault's proof against the original ends with exit 1. Any other code,
including 2 for an undecided proof, fails it.

The length of the reset was also tried at two edges
(``make mutant-proof MUTANT_RESET_TICKS=2 MUTANT_FOLDER=build/mutant-proof-ticks2``).
The survivor's proof against the original then found no relation between the
registers and ended undecided after 110 s, so the target failed.

What stays unchecked
--------------------

The proof covers the functional mode after a core reset. A state that the
scan chains load in the test modes is not a reset state, and there the mutant
can change the CDF value. The mutants check itself still counts the mutant as
a survivor (29 of 30), because it takes no outside proof. The bar of 26 of 30
is met regardless.

Paths: ``build/mutant-proof/`` (copies, references, netlists, job files and
logs).
