=================================================
core_place_4: placement with the tile's views
=================================================

1 Purpose
=========

This run placed ``dfc_core`` with the tile flow's views, placement driven by
timing alone (``core_place_3``) and the RTL after the timing changes asked for
in ``core_place_2``. A second pass (``core_place_5`` in the table) changed only
the ends of the tile column scan chains.

2 Command
=========

``make core-place`` with the default tile views and the repository's SDC. The
second pass ran the placement stage alone (``do-place`` of ORFS with
``SKIP_REPORT_METRICS=1``) on the same floorplan after the change to
``flow/core/scan.tcl``. Its placed database is kept as
``build/dfc_core/placed_5/3_place.odb``.

3 Tool lines
============

Outline and scan::

    Scan swap: 14710 flops replaced, 0 kept out by SCAN_EXCLUDE, 4 plain flops left
    Core outline: cells 8027.0 um2, macros 66729.8 um2, core 407.808 x 339.660 um, utilization 54.0% (target 54%, spine 336.0 um)
    Scan chain 32 on clk: 1829 flops, N to N
    Scan chain 40 on pclk: 83 flops, N to N
    Scan chains 0 to 7 leave tile u_tile_7

The first pass (``reports/3_detailed_place.rpt``, both corners, scan enable
free)::

    tns max -6995.27
    wns max -158.06
    hold violation count 305

Slow-corner paths of the second pass in OpenSTA with the functional SDC (scan
enable held at 0, ideal clocks, placement parasitics)::

    tns max -7.67
    wns max -6.48
    u_sequencer.issue_operand[4]$_SDFF_PP0_/D   838.48  844.96   -6.48 (VIOLATED)
    u_sequencer.issue_operand[6]$_SDFF_PP0_/D   838.71  839.90   -1.19 (VIOLATED)
    scan_out[14] (output)                       507.00  484.67   22.33 (MET)

A global route of the second pass in a scratch session (M2 to M7, layer
adjustment 0.25, the M7 fabric stripes)::

    Total         12399513       1643615           13.26%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1061103 um

Early sign-off of the second pass
(``signoff run signoff/dfc_core.toml --early build/dfc_core/placed_5/3_place.odb``),
the same as for the first::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 20 s
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed, 283 s
    SIGNOFF PARTIAL dfc_core (not signed off): 5 passed

4 Diagnosis
===========

The RTL changes closed the five path groups of ``core_place_2``. The update
write now leaves registered strobes (``u_weight_path.forward_write``), +149 ps,
and ``upd_out_ready`` enters a skid buffer, +242 ps.

In the first pass the 32 chain ends of the tile columns missed by up to
158 ps: ``flow/core/scan.tcl`` joined each row-3 tile's ``scan_out`` pin
straight to its port on the north edge, 340 um away, and the tile's Liberty
gives its outputs no slew limit, so ``repair_design`` left the 69 fF net
unbuffered (852 ps of slew at the port).

The two misses left are one path family in the sequencer: the backward
operand is selected from the two gradient banks by ``backward_bank`` (fanout 37
after buffering) through 11 more gates. Timing repair after the clock tree is
expected to recover 7 ps.

5 Fix
=====

``flow/core/scan.tcl`` puts a BUFx4f at each chain end's tile pin, so that the
port net is driven by a cell that ``repair_design`` buffers.

==================================  ============  ============
Figure                              first pass    second pass
==================================  ============  ============
Worst slack, functional, SS (ps)    -158          -6.5
Violating endpoints, functional     34            2
Cells of the top                    45,805        45,837
Cell area of the top (um2)          8,375.5       8,379.2
==================================  ============  ============

6 Not checked
=============

Hold, clock latency and port budgets after the tree are not judged before the
clock tree. Placement driven by timing alone routed globally with no overflow
and 10% less wire than ``core_place_2``. The floorplan
check runs and passes 198 items, but fails on three faults of the check script
itself, reported to its owner (the M7 reserved-layer block stops on a dbBox
method, chains through blocks alone have no clock, and a chain whose last flop
also drives a functional port is judged by the wrong port).
