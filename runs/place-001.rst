place-001: first placement of the full RTL
==========================================

The complete RTL (COLUMNS = 8) was synthesized, floorplanned and placed with
``make place``. Setup met at the slow corner with ideal clocks, but two
faults showed up in the checks that followed.

Findings
--------

The chains came out between 417 and 419 flops long, where 24 bands of equal
count allow 417 or 418. The stitcher moved each synchronizer's second stage
behind its first stage, but a second stage that came earlier in the band was
kept in both places, so it was counted twice and its scan input was connected
twice. The reorder now takes the second stages out of the band first and puts
each back only behind its first stage.

``signoff run --early`` failed the ``exceptions`` check::

    FAIL  exceptions   2 of 3 items passed
          fail reasons: 6 of 16 exceptions have no reason ...:
          set_case_analysis at constraints/edec_common.sdc:19, ...

Each mode's case analysis now has its own comment that says what the mode
holds.

The flow's own copy of the constraints (written by the floorplan stage) lost
the 10% derate on ``fakeram_256x64``: a derate on two library cells in one
command came back as two derates on ``fakeram7_128x64``. The constraints now
set the derate of each macro in a command of its own, and the written copy
holds both.

Results
-------

=============================== ============= =============
Figure                          place-001     After the fix
=============================== ============= =============
Setup WNS, slow corner          +15.1 ps      +14.0 ps
Setup TNS                       0             0
Chain lengths                   417 to 419    417 to 418
Early sign-off                  FAIL          PARTIAL
=============================== ============= =============

The RTL changed between the two runs as well, so the 1 ps of setup slack is
not due to the fixes alone. Clocks are ideal and the SRAM views are typical
only, so all slack figures are estimates.
