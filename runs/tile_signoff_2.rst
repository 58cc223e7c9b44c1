==================================
tile_signoff_2: tile signed off
==================================

1 Run
=====

The tile of commit ``09c04c0`` was built again from synthesis to GDS and
views with ``make tile-final tile-views`` (its RTL had gained assertion
guards since tile_signoff_1, so make rebuilt every stage), and judged with
``signoff run signoff/dfc_tile.toml -j 12 --record``. The run wrote the
tile's figures to ``runs/signoff.csv``.

2 Tool lines
============

The verdict::

    PASS  slack        30 of 30 items passed
    PASS  power        3 of 3 items passed, 502 s
    PASS  ir           2 of 2 items passed, 528 s
    PASS  gatesim      22 of 22 items passed, 534 s
    PASS  drc          3 of 3 items passed, 553 s
    PASS  mutants      2 of 2 items passed, 669 s
    PASS  faults       1 of 1 items passed, 25 s
    SIGNOFF PASS dfc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, record

3 Figures
=========

The figures of this run are compared below with those of tile_signoff_1.

================================  ================  ================
Figure                            tile_signoff_1    tile_signoff_2
================================  ================  ================
Setup slack, func, SS             +26.2 ps          +18.6 ps
Hold slack, func, FF              +9.3 ps           +5.7 ps
Setup slack, shift, SS            +4.59 ns          +4.59 ns
Clock skew                        28.2 ps           24.2 ps
Clock latency, SS                 177 ps            178 ps
Power, workload at TT             5.50 mW           5.47 mW
Static IR drop                    0.40%             0.67% (4.66 mV)
DRC and router violations         0 and 0           0 and 0
Placed cells                      10,727            10,875
Die                               50.922 x          51.246 x
                                  51.030 um         51.300 um
Mutants caught                    28/30, 19/20      28/30, 19/20
================================  ================  ================

4 Not checked
=============

Flat timing of the tile inside the top is not run yet. Hold inside a block can
read a few picoseconds worse flat than alone, and the tile keeps 5.7 ps. The
``levels`` check of the top needs this run on the same GDS and RTL.
