=====================================================
tile_signoff_3: tile signed off with its new faults
=====================================================

1 Run
=====

The layout of tile_signoff_2 (unchanged since commit ``09c04c0``) was judged
again with ``make signoff-tile SIGNOFF_JOBS=6`` at commit ``ec3d665``, whose
configuration adds the faults of the scan flush and four-state reset checks.

2 Tool lines
============

::

    PASS  ir           2 of 2 items passed, 865 s
    PASS  gatesim      22 of 22 items passed, 906 s
    PASS  drc          3 of 3 items passed, 930 s
    PASS  mutants      2 of 2 items passed, 1131 s
    PASS  faults       3 of 3 items passed, 101 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS dfc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals

The IR drop items::

    drop/VDD  0.43243 % (at most 1), 3.03 mV at clkbuf_3_0_0_input_clk (49.248, 14.85)
    drop/VSS  0.66571 % (at most 1), 4.66 mV at clkbuf_3_3_0_input_clk (49.248, 21.6)

3 Result
========

The figures equal those of tile_signoff_2 within the record's margins:
setup +18.6 ps at SS, hold +5.7 ps at FF, power 5.47 mW at TT. The three
faults (``tile_pin_side``, ``scan_broken_chain``, ``unreset_flop``) each fail
the check they target.
