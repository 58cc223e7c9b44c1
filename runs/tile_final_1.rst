==========================================
tile_final_1: tile routed, with its views
==========================================

1 Run
=====

The tile of commit ce2aa98 was built from synthesis to GDS with
``make -f mk/tile.mk tile-final`` and its views with ``make -f mk/tile.mk
tile-views``. The flow had the changes recorded in tile_cts_4: output loads of
10.5 fF, no external delay on the free scan controls in the flow, and scan
flops released for sizing after the tree. Timing was read on
``results/6_final.odb`` with the flow's extracted ``6_final.spef`` loaded at SS
and at FF, propagated clocks, and each mode's SDC as sign-off reads it.

2 Tool lines
============

Placement and tree (``logs/3_3_place_gp.log``, ``logs/4_1_cts.log``)::

    Scan chain 0 on clk: 163 flops, N to S
    Clock gates: 32 upsized to ICGx4
    [INFO RSZ-0046] Found 289 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 511 hold buffers.

Global and detailed routing (``logs/5_1_grt.log``, ``logs/5_2_route.log``)::

    Total           285643         64146           22.46%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 3279.
    [INFO DRT-0199]   Number of violations = 260.
    [INFO DRT-0199]   Number of violations = 163.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 37346 um.

Supply drop in the flow's final report (``logs/6_report.log``, SS supply, fed
over the M5 straps)::

    Worstcase IR drop: 2.06e-03 V
    Percentage drop  : 0.33 %

Least setup slack at SS in ``func``, extracted::

    chain_out_data[29] (output)           406.8  398.3    8.4 (MET)
    g_stage[0].u_gate_stage.u_icg/ENA (ICGx4_ASAP7_75t_R)  874.0  851.6   22.4 (MET)

3 Figures
=========

The figures of the routed tile are listed below.

====================================  ==================================
Figure                                Value
====================================  ==================================
Setup WNS, ``func``, SS               +8.4 ps
Setup TNS, ``func``, SS               0
Hold WNS, ``func``, FF                +9.0 ps
Hold WNS, ``shift``                   +18.6 ps
Global route overflow                 0 (M2 44%, M3 32%, M4 10%, M5 2%)
Router violations                     0
Wire length                           37,346 um on M2 to M5
Cells, taps and fill aside            10,668
Cell area                             1,467.8 um2 (62% of the core)
Scan                                  1,308 SDFH flops in 8 chains of
                                      163 or 164
Clock gates                           32, ICGx4
Die                                   50.922 by 51.030 um
====================================  ==================================

The path before and after routing is listed below (SS, ``func``).

=========================  ==============  ==============
Figure                     tile_cts_5      tile_final_1
=========================  ==============  ==============
Setup WNS                  +0.3 ps         +8.4 ps
Hold WNS                   +9.7 ps         +9.0 ps
Cells                      10,650          10,668
=========================  ==============  ==============

4 Outputs
=========

``results/6_final.odb`` and ``results/6_final.gds`` are the tile's layout, and
``views/`` holds ``dfc_tile.lef``, ``dfc_tile_SS.lib``, ``dfc_tile_TT.lib``,
``dfc_tile_FF.lib`` (each from its own session, with the SPEF and without port
drivers), ``dfc_tile.v``, ``dfc_tile.sdc`` and ``dfc_tile.spef``. The scan order
of every chain is in ``reports/scan_chains.txt``.

5 Sign-off groups
=================

The sign-off command was run on this layout with ``--only timing,layout``,
from a configuration that adds the tile's port budgets as ``[[timing.port]]``
entries to the tile's limits (the project's ``signoff/dfc_tile.toml`` does not
have them yet). Its lines::

    PASS  placement    4 of 4 items passed, 5 s
    PASS  grid         7 of 7 items passed, 11 s
    ERROR power        0 of 1 items passed, 31 s
    FAIL  electrical   12 of 13 items passed, 45 s
            fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], ...
    PASS  slack        30 of 30 items passed, 45 s
    PASS  corners      11 of 11 items passed, 45 s
    PASS  routing      6 of 6 items passed, 75 s
    PASS  clocks       10 of 10 items passed, 106 s
    figures: ... setup_slack_ns=0.004606 hold_slack_ns=0.00899 ...

Its own extraction gives +4.6 ps (the figure in ``runs/table.csv``) of setup slack in ``func`` at SS and +9.0 ps
of hold at FF, a clock latency of 176 ps at SS with 28 ps of skew and 21 ps at
the port registers. ``power`` and ``ir`` need the tile's design file to name a
bench (the top's bench, with the tile's instance). The ``scan_out`` ports were
stitched straight onto the last flop's output, after the flow had buffered the
other ports, so ``flow/common/scan_stitch.tcl`` now puts a buffer
(``SCAN_PORT_BUFFER``) at each stitched scan port, and the tile is rebuilt.

6 Not checked
=============

The layout was not yet run through the sign-off command's DRC and LVS decks,
and the flat timing with the top is not done. The drop above is the flow's own
estimate, not the sign-off figure.
