==================================
tile_place_1: first tile placement
==================================

1 Run
=====

The tile was taken through synthesis, floorplan, scan swap, placement and
scan stitching with ``make -f mk/tile.mk tile-place`` (ORFS on ASAP7, corners
``slow fast``, 889 ps, 5% OCV derates, 27 ps setup and 8 ps hold uncertainty,
clock gates in). The RTL was the working copy of 16:45, before the first
commit. Timing was read on ``results/3_place.odb`` with the functional SDC as
sign-off reads it (``scan_en`` and ``test_mode`` held at 0), ideal clocks and
parasitics estimated from placement, at SS and FF in one session.

2 Tool lines
============

Floorplan and scan (``logs/2_1_floorplan.log``, ``logs/3_3_place_gp.log``)::

    Scan swap: 1267 flops replaced, 0 kept out by SCAN_EXCLUDE, 0 plain flops left
    Tile outline: cell area 1383.3 um2, core 48.870 x 48.870 um, die 51.030 x 51.030 um, utilization 57.9%
    Scan chain 0 on clk: 158 flops, N to S
    ...
    Scan chain 7 on clk: 159 flops, N to S
    Design area 1378 um^2 58% utilization.

Worst setup path at SS, a chain output against its 650 ps budget::

    Startpoint: chain_out_data[11]$_DFF_P_
     2   11.5  148.4  118.8  118.8 ^ chain_out_data[11]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1    0.6   34.1   31.3  150.1 v _15293_/Y (INVx1_ASAP7_75t_R)
     1   10.2   50.0   50.4  200.5 v output130/Y (BUFx2_ASAP7_75t_L)
                     -650.0  212.0   output external delay
                              10.7   slack (MET)

Worst register-to-register path at SS (FP32 adder, sum stage to result)::

    Startpoint: g_lane[1].u_lane.u_add.sum_magnitude[16]$_DFF_P_
    Endpoint: g_lane[1].u_lane.u_add.sum[22]$_SDFF_PP1_
                      122.6   slack (MET)

Worst hold path at FF, a scan input straight into its first flop::

    Startpoint: scan_in[7] (input port clocked by clk)
    Endpoint: g_lane[3].u_lane.u_add.align_addend[5]$_DFF_P_
        -10.0   slack (VIOLATED)

3 Figures
=========

The figures of the placed tile are listed below.

========================================  ================================
Figure                                    Value
========================================  ================================
Setup WNS at SS, all paths                +10.7 ps
Setup WNS at SS, register to register     +122.6 ps
Setup TNS at SS                           0
Hold WNS at FF, before hold repair        -10.0 ps
Cells, taps and fill aside                10,152
Cell area                                 1,365.2 um2
Scan flops                                1,267 in 8 chains of 158 or 159
Die                                       51.03 by 51.03 um
========================================  ================================

4 Diagnosis
===========

Placed timing is well inside the -45 ps mark, so no RTL change is asked for.
The least slack is on the result chain outputs, whose 650 ps budget leaves
212 ps for the tile, and SDFHx1 alone takes 119 ps to drive its 11.5 fF at SS.
SDF cells are kept from resizing, so the flow can only buffer after the flop.
The hold misses are the scan inputs, which reach their first flop with no
buffer because the chains are stitched after the ports are buffered. Both are
left to the repair after the clock tree, where the port budgets count from the
mean clock arrival.

``make -f mk/tile.mk tile-check`` (``scripts/check_floorplan.tcl``) passed all
43 checks on this database. The same check on a copy with ``chain_in_valid``
moved to the west edge (``tests/faults/tile_pin_side.tcl``) failed with exit 1::

    FAIL  signal pins on their sides (1 off: chain_in_valid)
    floorplan check: 43 checks, 1 failed

``signoff run --early`` on this database with the tile's port budgets as
``[[timing.port]]`` entries passed lock, placement, exceptions, constrained and
sdc (SIGNOFF PARTIAL).

5 Not checked
=============

Hold and setup after the clock tree, routing and parasitic extraction were not
run in this record.
