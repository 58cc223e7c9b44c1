======================================================================
core_final_7: the top's final stages after the slew repair and Vt ECO
======================================================================

1 Run
=====

``make core-final`` at commit 72db027: the threshold-voltage ECO
(``make core-vt``, core_eco_vt_6) on the physical ECO's routed database of
core_eco_9 (runs/core_eco_1.rst, section 11), then the flow's fill step,
its final report (OpenRCX extraction with the platform's rules, static
timing at both corners, the flow's own drop analysis) and the GDS with the
tile's layout merged in; 20 min 25 s for both ECO sessions and the final
stages. The log is ``core_final_7.log`` in the build's log folder.

2 Threshold-voltage ECO (core_eco_vt_6)
=======================================

From ``logs/5_2_vt.log``::

    ECO slack before swaps:
    worst slack max -73.15
    worst slack min 4.02
    ECO: 1651 cells swapped, 0 swaps taken back, 3 refused by the hold guard
    ECO slack after swaps:
    worst slack max 10.25
    worst slack min 4.02
    max slew: wire47978/A 320.00 326.57 -6.57 (VIOLATED)
    ECO: 3992 SLVT cells of 80318 core cells (4.97%)

3 Final report
==============

``logs/6_report.json`` and ``logs/6_report.log`` (ps; power at the flow's
default activity):

.. list-table::
   :header-rows: 1

   * - Figure
     - core_final_6 (before)
     - core_final_7
   * - setup WNS, TNS
     - +11.03, 0
     - +10.25, 0
   * - hold WNS
     - +2.50
     - +2.50
   * - slew / capacitance misses
     - 15 / 0
     - 1 / 0
   * - total power (mW)
     - 94.78
     - 94.79
   * - design area (um2), utilization
     - 80,418, 57%
     - 80,436, 57%
   * - drop, VDD and VSS (flow's own analysis)
     - 1.88%, 1.06%
     - 1.88%, 1.06%
   * - DEF, GDS (bytes)
     - 118,127,690; 142,656,828
     - 118,405,300; 143,052,074

4 Not checked here
==================

These are the flow's own figures. Sign-off on this top, and the project's
own checks on it, are in the records that the README names.
