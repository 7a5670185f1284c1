place-003: column slices as placement regions
=============================================

The floorplan places one column per vertical slice of the array. In
place-002 the placer did not keep to that: the named flops of the columns
have their centres between x = 170 and 231 um, in no order of column, and the
decoder and compare stage lie near the west end, beside the bitstream buffer.
Setup met all the same.

This run put the flops of each column (the cells named ``g_column[k].*``)
into an inclusive region over slice k, eight slices of 33.3 um from the end
of the west end to the east edge of the core.

Result
------

Global placement stopped, because the placer closes a region to all other
cells and the rest of the core then read 448% full. The log lines are in
``tools/logs/place-003.txt``.

The placer closes a region to every cell that is not in it. Only the flops
and clock gates of a column carry its name in the flat netlist; its
combinational cells have made-up names, so they would have to lie outside
the slices, in the 1,211 um2 that the slices leave free.

Decision
--------

No regions are used. Setup meets without them (place-002). Guiding the
columns into slices needs the column's combinational cells to carry its name,
which synthesis gives only to modules it keeps whole.
