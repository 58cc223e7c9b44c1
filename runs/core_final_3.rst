=====================================
core_final_3: the top's final stages
=====================================

1 Run
=====

``make core-final`` at commit fa71d24 on the database of core_route_3, in the
same chain: the flow's fill step, its final report (OpenRCX extraction with
the platform's rules, static timing at both corners from that one
extraction, and the flow's own drop analysis), and the GDS with the tile's
layout merged in; then ``make core-views``. The final report took
12 min 21 s.

2 Tool lines
============

``logs/6_report.json`` and the stage's log::

    finish__timing__setup__ws -69.2065
    finish__timing__setup__tns -4247.28
    finish__timing__drv__setup_violation_count 252
    finish__timing__hold__ws -0.118461
    finish__timing__drv__hold_violation_count 1
    finish__timing__drv__max_slew 110
    finish__timing__drv__max_cap 0
    finish__clock__skew__setup 359.664
    finish__power__total 0.0943683
    Design area 80418 um^2 57% utilization.
    [INFO RCX-0045] Extract 82298 nets, 787341 rsegs, 787341 caps, 1109891 ccs
    Net VDD ... Percentage drop  : 1.88 %
    Net VSS ... Percentage drop  : 1.06 %
    [INFO] No orphan cells in the final layout

Cells (``report_cell_usage``)::

    Macro                                    28   67215.68
    Clock buffer                           3852    1358.89
    Timing Repair Buffer                  35376    3363.56
    Inverter                               4966     236.59
    Sequential cell                       14736    5371.43
    Multi-Input combinational cell        20005    2139.43

The worst setup path of the flow's report (``reports/6_finish.rpt``) runs
from ``u_update.first_data[121]`` into the write data of forward macro 2,
through a hold buffer (HB4xp67, 154.6 ps) and a chain of placement buffers
whose wires add 47 and 62 ps.

The project's own checks on ``6_final.odb`` and its netlist
(``make core-check-final``, ``make mix-core-final``, ``make scan-flush-core``,
``make reset-four-state-core``)::

    floorplan check: 234 checks, 0 failed
    ok    starting utilization 53.7% (target 54%, margin 0.5)
    ok    20 channels between blocks, 6.01 to 10.00 um (at most 12, widest u_tile_5/u_tile_7)
    ok    M7 blocked over 0.339 of the core (expected 0.333)
    ok    41 chains stitched (expected 41)
    ok    SLVT 2317 of 80214 cells, 2.9% (at most 32%)
    ok    14288 of 14736 flops behind a clock gate, 97.0% (at least 92%)
    SCAN FLUSH PASS: 41 chains intact, 35660 of 35660 scan flops, longest 1832
    RESET FOUR-STATE PASS: 8 control outputs known for 400 clk cycles (356 ns) after resets of 19.0 ns

The layout picture ``runs/dfc_core.png`` is drawn from this GDS
(``make core-picture``).

3 Result
========

The top has its GDS from the layout of this build. The flow's own report
reads setup -69.2 ps (252 endpoints), hold -0.1 ps (1 endpoint), 110 slew
and no capacitance limit misses, against -494.5 ps, -15.5 ps, 221 and 2 in
core_final_2; these are the flow's figures, not the sign-off command's.
Setup lost 57 ps from global route (-11.9 ps, core_grt_13) to the extracted
parasitics. The flow's drop figures use its own supply model, not the 50 um
bump list of the sign-off configuration, and are not the design's IR drop;
in core_final_2 the same model read 3.21% and 2.21%.
