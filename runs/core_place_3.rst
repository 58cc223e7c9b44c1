=================================================
core_place_3: congestion loop without an end
=================================================

1 Purpose
=========

This run repeated ``core_place_2`` with the tile flow's first views
(``build/dfc_tile/views``, 50.9 by 51.0 um, timing from the tile's own run).

2 Command
=========

``make core-place`` with the default tile views and the repository's SDC.

3 Tool lines
============

The outline with the real tile::

    Core outline: cells 7858.4 um2, macros 66729.8 um2, core 407.808 x 339.660 um, utilization 53.8% (target 54%, spine 336.0 um)

Global placement's congestion loop after 24 minutes::

    [INFO GPL-0040] Routability iteration: 45
    [INFO GPL-0042] Number of overflowed tiles: 13700 (3.14%)
    [INFO GPL-0047] Routability iteration weighted routing congestion: 1.1356

4 Diagnosis
===========

With the real tile the 54% outline is tall enough for the spine, so the
outline is set by the utilization again and the spine-limited case of
``core_floorplan_1`` no longer applies.

The placer's congestion estimate settled near 1.14 and the share of
overflowed bins near 3.1%, round after round, as in ``core_place_2`` (where
the loop ended after 27 rounds at 1.19). The global route of the
``core_place_2`` placement had no overflow at 14.8% of the tracks, so the loop
spends its time on bins that routing does not find full. The run was stopped.

5 Fix
=====

``GPL_ROUTABILITY_DRIVEN`` is 0 in ``flow/core/config.mk``, so global
placement is driven by timing alone, and the congestion is judged by a global
route of the placed database instead.

===========================  ================  ===============
Figure                       core_place_2      this run
===========================  ================  ===============
Congestion rounds            27                45, stopped
Global placement time        15.6 min          24 min, stopped
===========================  ================  ===============

6 Not checked
=============

No placed database came out of this run.
