=====================================
tile_synth_1: first tile synthesis
=====================================

1 Purpose
=========

This run gives the first cell count of ``dfc_tile``, which sets
``LANES_PER_TILE`` (Polegate-DFC Specification, section 11). The tile was
synthesized at the slow corner (``CORNER=WC``, SS, 0.63 V, 100 C) with the
flow's settings in ``flow/common/settings.mk`` (LVT, RVT and SLVT, no adder map,
ABC speed script, ``-D 889``), before scan insertion.

2 Command
=========

The four-lane tile was built with ``make -f mk/tile.mk tile-synth``. The three-
and five-lane tiles were built the same way into a scratch folder with
``VERILOG_TOP_PARAMS="LANES_PER_TILE 3"`` and ``"LANES_PER_TILE 5"``, to measure
the cells of one lane. The RTL was the working copy before the first commit
(``rtl/dfc_lane.sv`` and ``rtl/dfc_tile.sv`` of 16:20, SHA-256 of the five tile
files ``21e230e13049``).

3 Tool lines
============

Yosys statistics of the four-lane tile (``reports/synth_stat.txt``)::

    10438  1295.87 cells
     1363  397.451   DFFHQNx1_ASAP7_75t_L
       36    9.448   ICGx1_ASAP7_75t_R
        1    0.044   TIELOx1_ASAP7_75t_L
   Chip area for module '\dfc_tile': 1295.870400

Count of the synthesized database (``flow/common/count_cells.tcl``)::

    cells                             10438
    logic cells (no buf, tie)          9740
    buffers                             697
    inverters                           953
    flops                              1363
    clock gates                          36
    cell area um2                    1295.9
    flop area um2                     397.5

4 Counts
========

The counts for the three lane settings are listed below. Logic cells leave out
buffers and tie cells.

=============  ======  ===========  =====  =========
Lanes a tile   Cells   Logic cells  Flops  Area um2
=============  ======  ===========  =====  =========
3              7,917   7,397        1,044  993.7
4              10,438  9,740        1,363  1,295.9
5              13,117  12,245       1,715  1,640.3
=============  ======  ===========  =====  =========

So T4 = 10,438 cells and one lane costs C_lane = (13,117 - 7,917) / 2 = 2,600
cells. With the specification's formula N(L) = 16 x (T4 + (L - 4) x C_lane) +
C_top, the tiles alone give 126,700 cells at three lanes, 167,000 at four and
209,900 at five. The top's own count C_top is not synthesized yet; at the
specification's range of 15,000 to 30,000 cells the core comes to 182,000 to
197,000 cells at four lanes and 225,000 to 240,000 at five. Every setting lies
well below 370,000, and five lanes comes nearest.

SLVT cells are 19.5% of the four-lane tile (2,035 of 10,438), within the
specification's 32%.

5 Outcome
=========

The choice of ``LANES_PER_TILE`` follows from these counts and is recorded in the
specification, section 11. The scan swap adds 0.073 um2 to each flop (SDFHx1
against DFFHQNx1), about 100 um2 for the tile, so the starting outline at 58% is
about 2,400 um2 (about 49 by 49 um) rather than the estimate of 67 by 67 um.

6 Not checked
=============

Timing was not looked at in this run. The RTL changed after this run
(``rtl/dfc_fp32_add.sv`` at 16:24), so the count is repeated on the first
committed RTL.
