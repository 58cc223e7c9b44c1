==========================================
core_floorplan_1: spine-limited outline
==========================================

1 Purpose
=========

This run built the first floorplan of ``dfc_core`` from the synthesized top
(``core_synth_1``) and the tile's provisional abstract (47.3 by 47.5 um). It
decided the core's height and the place of the stash macros.

2 Command
=========

``make core-floorplan`` with ``CORE_TILE_VIEWS`` and ``CORE_SDC`` pointing at
the build-only tile views and SDC copy of ``core_synth_1``. The hooks were
``flow/core/outline.tcl`` (scan swap and outline), ``flow/core/macros.tcl``
(spine, tiles, stash) and ``flow/core/pdn.tcl`` (grid to M9 and the M7 fabric
stripes).

3 Tool lines
============

From the floorplan log::

    Scan swap: 14455 flops replaced, 0 kept out by SCAN_EXCLUDE, 4 plain flops left
    Core outline: cells 7857.8 um2, macros 61119.1 um2, core 403.704 x 336.420 um, utilization 50.8% (target 54%, spine 336.0 um)
    [INFO IFP-0101] Core BBox: (  2.160  2.160 ) ( 405.864 338.580 ) um
    Design area 68985 um^2 51% utilization.

The power grid step left 12 PDN-0195 warnings (M2 to M5 via stacks removed at
the top edge of tile row 0 and beside one stash macro) and 10 PDN-0110
warnings (no M5 to M6 via where a core strap ends at a tile's halo).

4 Diagnosis
===========

At 54% the top's area (7,858 um2 of cells after the scan swap, 35,967 um2 of
tiles, 25,153 um2 of SRAMs) gives a 1.2:1 core of about 392 by 326 um. A spine
column holds four weight macros of 84 um, 336 um in all, so it does not fit,
and the first plan's stash row under the spine (42 um more) fits even less. The
first plan's estimate of 469 by 391 um rested on a tile of 67 by 67 um; the
synthesized tile is 2.1 times smaller in area.

Other arrangements were checked on paper against the same outline. Four pair
columns of two macros (168 um tall) need about 410 um of width for the macros,
the tiles, the corridors and the pin channels, against 392 um, so they fail on
width instead.

5 Fix
=====

The spine columns stand flush with the core's north and south edges, and the
outline script makes the core at least as tall as four weight macros, keeping
1.2:1. The stash macros moved from under the spine to the south end of the
inner tile columns, two facing west and two facing east, beside the spine's
lower end and the update port. The tile stack is centred on the spine.

==========================  ==============  ================
Figure                      54% outline     this run
==========================  ==============  ================
Core (um)                   392 x 326       403.7 x 336.4
Starting utilization        54%             50.8%
Spine fits                  no              yes
==========================  ==============  ================

The floorplan check holds the starting utilization to 54% within half a
point, so it fails on this floorplan until the specification's figure or the
spine changes.

6 Not checked
=============

The tile's real abstract may be larger than the provisional one (the scan swap
adds about 100 um2 to a tile), which would bring the utilization to about 52%.
The power grid was not analysed for drop.
