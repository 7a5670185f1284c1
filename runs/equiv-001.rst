equiv-001: placed netlist against the RTL
=========================================

``make equiv`` writes the netlist of the placed database (scan flops swapped
and stitched, buffers and resizing of the placement repairs) and proves it
equal to the RTL in the functional mode, with ``scan_en`` and ``test_mode``
held at 0 and the scan outputs removed from both sides. ``tools/README.rst``
gives the settings.

Runs
----

The first run failed on ``apb_pslverr``, because ``edec_apb_regs.sv`` had
changed after the netlist was synthesized. The tool's lines for this run
are in ``tools/logs/equiv-001.txt``.

``make equiv`` now depends on the placed netlist, which is rebuilt when the
content of the RTL changes, so the check always compares a netlist with the
RTL that it was built from.

After the rebuild the proof passed, with ``scan_en`` and ``test_mode`` held
at 0 and the eight SRAMs compared at their pins.

``make equiv-fault`` inverts the buffer that drives ``latent_valid`` in a
copy of the netlist. The check fails on it as it should, and names
``latent_valid`` as the output that differs.

=============================== ================ ================
Figure                          make equiv       make equiv-fault
=============================== ================ ================
Netlist                         placed, 54,700   the same, one
                                cells            buffer inverted
Verdict                         EQUIVALENT       NOT-EQUIVALENT
Exit code                       0                1
Time of the proof (8 threads)   10 s             40 s
=============================== ================ ================

The proof passes with the unknown values of the reference left free, so none was
needed to match. Glitches on clocks and resets (``control_rule: off``) and
the test modes are not checked here.

Paths: ``build/flow/equiv/`` (job, reference, log) and
``build/flow/faults/equiv/``.
