====================================
core_synth_1: first top synthesis
====================================

1 Purpose
=========

This run gives the first cell count of the top's own logic in ``dfc_core``,
with the sixteen tiles as a hardened block and the twelve SRAMs as macros. It
sets the outline of the floorplan and is the top's term C_top of the core's
cell count. The top was synthesized at the slow corner (``CORNER=WC``, SS,
0.63 V, 100 C) with the shared settings of ``flow/common/settings.mk`` (LVT,
RVT and SLVT, no adder map, ABC speed script, ``-D 889``), before scan
insertion.

2 Command
=========

The run was ``make core-synth`` with two build-only inputs: the tile's
provisional views (a 47.3 by 47.5 um abstract sized from the tile's synthesized
area of 1,295.9 um2 at 58%, with setup, hold and clock-to-output arcs), since
the tile flow had not written its views yet, and a copy of the top's SDC in
which ``remove_from_collection`` is replaced by a list built by index, because
OpenROAD does not know that command (the first attempt stopped in ``1_synth``
with ``invalid command name "remove_from_collection"``). The RTL was the working
copy before the first commit (``rtl/dfc_core.sv`` of 16:35, SHA-256
``c11ee79ea754``).

3 Tool lines
============

Yosys statistics (``reports/synth_stat.txt``)::

       41552 6.75E+04 cells
           4    1.516   DFFASRHQNx1_ASAP7_75t_L
       14455 4.22E+03   DFFHQNx1_ASAP7_75t_L
         377    98.94   ICGx1_ASAP7_75t_R
          16  3.6E+04   dfc_tile
           8  2.2E+04   fakeram7_256x256
           4 2.75E+03   fakeram_256x64
       Chip area for module '\dfc_core': 67537.172600
         of which used for sequential elements: 4216.594320 (6.24%)

Count of the synthesized database (``flow/common/count_cells.tcl``), in which
the 28 macros count as cells and their LEF area as cell area::

    cells                             41552
    logic cells (no buf, tie)         38819
    buffers                            2731
    inverters                          4539
    flops                             14459
    clock gates                         377
    cell area um2                   67923.2
    flop area um2                    4216.6

4 Counts
========

The top's own logic is listed below, without the 28 macros. Its area is taken
from the LEF sizes, as the floorplan counts it.

======================  ========
Item                    Top
======================  ========
Cells                   41,524
Logic cells             38,791
Flops                   14,459
Clock gates             377
Cell area um2           6,803.6
SLVT cells              3,787 (9.1%)
======================  ========

The split over the units was taken from a second, hierarchical mapping of the
same RTL with the LVT library alone (35,775 cells, so about 14% below the flat
run). It serves as a guide to where the cells are.

=================  =======  =========
Unit               Cells    Area um2
=================  =======  =========
dfc_sequencer      8,746    1,270
dfc_weight_path    4,518    577
dfc_link_tx (x2)   8,370    1,926
dfc_collector      3,190    597
dfc_link_rx (x2)   5,774    1,279
dfc_stash          1,888    228
dfc_update         1,709    277
dfc_regs           751      107
dfc_apb            392      63
=================  =======  =========

The top holds 41,524 cells against the specification's estimate of about 15,000
and the planned size of 30,000 in the limits. The link queues and buffers
(about 14,000 cells) and the sequencer with its two gradient banks (about 8,700)
make most of it. With the tile's 10,438 cells the core comes to about 208,500
cells before scan, repair and the clock tree.

5 Outcome
=========

With the scan swap (0.073 um2 more for each of the 14,455 flops) the top's cells
come to about 7,860 um2. At the specification's 54% the top's outline would be
about 390 by 325 um with the provisional tile, which is shorter than a column of
four weight macros (336 um), so the spine sets the core's height at 336.4 um
and the starting utilization falls to about 51%. The floorplan record gives the
figures.

6 Not checked
=============

Timing was not looked at in this run. The tile's views are provisional, so
the macro area and the tile's port timing are estimates. The RTL of the tile
changed after this run; the top's count is repeated on the first committed
RTL.
