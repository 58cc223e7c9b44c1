=====================================
core_final_2: the top's final stages
=====================================

1 Run
=====

``make core-final`` at commit be5dde5 on the database of core_route_2: the
flow's fill step, its final report (OpenRCX extraction with the platform's
rules, static timing at both corners from that one extraction, and the
flow's own drop analysis), and the GDS with the tile's layout merged in.
The stage took 18 min (final report 10 min 26 s).

2 Tool lines
============

``logs/6_report.json`` and the stage's log::

    finish__timing__setup__ws -494.542
    finish__timing__setup__tns -23122.6
    finish__timing__drv__setup_violation_count 271
    finish__timing__hold__ws -15.5193
    finish__timing__hold__tns -41.7712
    finish__timing__drv__hold_violation_count 6
    finish__timing__drv__max_slew 221
    finish__timing__drv__max_cap 2
    finish__clock__skew__setup 360.034
    finish__power__total 0.0946121
    Design area 80249 um^2 57% utilization.
    [INFO RCX-0045] Extract 81730 nets, 789978 rsegs, 789978 caps, 1122141 ccs
    Net VDD ... Percentage drop  : 3.21 %
    Net VSS ... Percentage drop  : 2.21 %
    [INFO] No orphan cells in the final layout

Cells (``report_cell_usage``)::

    Macro                                    28   67215.68
    Clock buffer                           2971    1127.68
    Timing Repair Buffer                  35689    3424.97
    Sequential cell                       14736    5371.42
    Multi-Input combinational cell        20005    2139.63

The project's own checks on ``6_final.odb`` (``make core-check-final``,
``make mix-core-final``)::

    floorplan check: 234 checks, 0 failed
    ok    starting utilization 53.7% (target 54%, margin 0.5)
    ok    20 channels between blocks, 6.01 to 10.00 um (at most 12, widest u_tile_5/u_tile_7)
    ok    M7 blocked over 0.339 of the core (expected 0.333)
    ok    41 chains stitched (expected 41)
    ok    SLVT 2470 of 79646 cells, 3.1% (at most 32%)
    ok    14288 of 14736 flops behind a clock gate, 97.0% (at least 92%)

3 Result
========

The top has its GDS from the layout of this build. The flow's own report
reads setup -494.5 ps (271 endpoints), hold -15.5 ps (6 endpoints), 221
slew and 2 capacitance limit misses; these are the flow's figures, not the
sign-off command's. Setup is as global routing left it (-476.5 ps at
core_grt_12). The flow's drop figures use its own supply model, not the
50 um bump list of the sign-off configuration, and are not the design's IR
drop.
