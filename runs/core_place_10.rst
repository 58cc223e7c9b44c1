====================================================
core_place_10: placement with repeaters on long wires
====================================================

1 Run
=====

The top of commit ``11df307`` was synthesized, floorplanned and placed with
``make core-place``, against the views of the routed tile of tile_signoff_2.
Against core_place_7 the run adds ``flow/core/resize.tcl`` (repeaters on every
wire over 100 um), renames the nets of the tile column scan outputs so that
they no longer share a name with their buffers, and bounds the free scan
controls to 5 ns in the flow's constraints.

2 Tool lines
============

Repeaters (``3_4_place_resized.log``)::

    [INFO RSZ-0037] Found 872 long wires.
    [INFO RSZ-0038] Inserted 1052 buffers in 872 nets.

Slow corner, ideal clocks, placement parasitics
(``3_detailed_place.rpt``)::

    worst slack max 27.82
    tns max 0.00
    clk period_min = 861.18 fmax = 1161.19

Floorplan and scan check (``make core-check`` on ``3_place.odb``)::

    ok    outline 414.720 x 345.600 um, ratio 1.2000 (expected 1.2 within 0.1%)
    ok    starting utilization 53.7% (target 54%, margin 0.5)
    ok    20 channels between blocks, 6.01 to 10.00 um (at most 12, widest u_tile_5/u_tile_7)
    ok    M7 blocked over 0.339 of the core (expected 0.333)
    floorplan check: 234 checks, 0 failed

3 Result
========

The scan output that missed by 8.4 ps in core_place_7 now has 83 ps of slack
with its repeaters, and no path misses at placement. The die grew to
414.720 x 345.600 um with the routed tile's abstract. Design area is
76,336 um2 with the macros (55% of the core); the standard cells take 8,604 um2.
