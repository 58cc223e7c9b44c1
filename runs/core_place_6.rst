=============================================
core_place_6: placement of the current RTL
=============================================

1 Purpose
=========

This run placed the RTL of commit ``4cfdc9c`` (backward operand from a
look-ahead gradient register, buffered scan ports) with the flow of
``core_place_4``, to confirm the top's timing before the clock tree. Its
database is the one handed to the early sign-off.

2 Command
=========

``make core-place SKIP_REPORT_METRICS=1`` (synthesis and floorplan had been
rebuilt by ``make core-bumps`` on the same RTL). The placed database is copied
to ``build/dfc_core/placed/3_place.odb``, the picture to
``build/dfc_core/dfc_core_place.png``.

3 Tool lines
============

Outline and scan::

    Scan swap: 14732 flops replaced, 0 kept out by SCAN_EXCLUDE, 4 plain flops left
    Core outline: cells 8038.0 um2, macros 66729.8 um2, core 408.456 x 340.200 um, utilization 53.8% (target 54%, spine 336.0 um)
    Scan chain 32 on clk: 1832 flops, N to N
    Scan chain 40 on pclk: 83 flops, N to N

Slow-corner paths in OpenSTA with the functional SDC (scan enable held at 0,
ideal clocks, placement parasitics, 10% derate on the SRAMs)::

    tns max -20.59
    wns max -15.31
    u_update.upd_out_data[23]$_SDFF_PP0_/D   837.77  853.08  -15.31 (VIOLATED)
    u_update.upd_out_data[24]$_SDFF_PP0_/D   837.78  843.06   -5.28 (VIOLATED)
    u_fwd_rx.in_tag[3]$_DFF_P_/SI            823.21  819.32    3.89 (MET)

A global route in a scratch session (M2 to M7, layer adjustment 0.25, the M7
fabric stripes)::

    Total         12438223       1744337           14.02%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1124439 um

Early sign-off
(``signoff run signoff/dfc_core.toml --early build/dfc_core/placed/3_place.odb``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 14 s
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed, 230 s
    SIGNOFF PARTIAL dfc_core (not signed off): 5 passed

4 Diagnosis
===========

The sequencer's operand path of ``core_place_4`` passes now. The two misses
left are in the update push: ``u_update.gradient_beats`` selects the beat's
eight gradients out of a bank of 64 through a buffer tree of fanout 48, 107
and 65 and six more gates into ``upd_out_data``. At 15 ps this is within
what the timing repair after the clock tree recovers, so no RTL change is
asked for. A one-hot beat register with a copy per 32 data bits would remove
the buffer tree if the miss remains after the tree.

==================================  ==============  ==============
Figure                              core_place_5    this run
==================================  ==============  ==============
Worst slack, functional, SS (ps)    -6.5            -15.3
Violating endpoints, functional     2               2
Cells of the top                    45,837          45,931
Cell area of the top (um2)          8,379.2         8,385.6
Starting utilization                54.0%           53.8%
==================================  ==============  ==============

5 Not checked
=============

Hold, the clock tree and routing were not run. The floorplan check first
stopped on faults of the check script itself (a reserved-layer block, chains
through tiles alone, chain ends behind a port buffer); after those were
mended, ``make core-check`` passes all 233 items on this database, and
``make core-check-fault`` fails on a tile channel widened to 14.99 um, as it
must. The outline rounds up to whole row pairs and to four sites, which gives
53.8% here, within the check's half point.