=================================================
tile_cts_4: tile on the reviewed RTL, at the tree
=================================================

1 Run
=====

The tile of commit ce2aa98 (four lanes) was taken from synthesis through the
clock tree with ``make -f mk/tile.mk tile-cts``, with the ICGx4 clock gates of
tile_cts_2. In this RTL the top chain stage's clock gate is enabled by ``load``
or a registered ``chain_active``, so ``chain_in_valid`` no longer reaches a
gate enable. Timing was read as in tile_cts_1: functional SDC with
``scan_en`` and ``test_mode`` held at 0, SS for setup and FF for hold,
propagated clocks and placement parasitics.

2 Tool lines
============

Synthesis count (``reports/synth_count.txt``)::

    cells                             10231
    logic cells (no buf, tie)          9440
    flops                              1308
    clock gates                          32
    cell area um2                    1280.9

Floorplan and placement::

    Tile outline: cell area 1376.2 um2, core 48.762 x 48.870 um, die 50.922 x 51.030 um, utilization 57.8%
    Scan chain 0 on clk: 163 flops, N to S

Repair after the tree (``logs/4_1_cts.log``)::

    [INFO RSZ-0046] Found 302 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 529 hold buffers.

Least slack at SS after the tree, a result chain output::

    Endpoint                              Delay  Delay  Slack
    chain_out_data[4] (output)            414.2  412.3    1.9 (MET)
    g_lane[1].u_lane.u_gate_addend.u_icg/ENA (ICGx4_ASAP7_75t_R)  888.8  886.1    2.6 (MET)
    g_stage[0].u_gate_stage.u_icg/ENA (ICGx4_ASAP7_75t_R)  880.1  875.8    4.3 (MET)

3 Figures
=========

The figures before and after the RTL change are listed below (SS setup, FF
hold, after the tree).

==================================  ==============  ==============
Figure                              tile_cts_3      tile_cts_4
==================================  ==============  ==============
RTL                                 747f575 and     ce2aa98
                                    working copy
Setup WNS                           -8.7 ps         +1.9 ps
Setup TNS                           -8.7 ps         0
Hold WNS                            +10.0 ps        +9.8 ps
Placed setup WNS (tile_place_2, 3)  +0.5 ps         +5.7 ps
Register to register, placed        +153.0 ps       +131.6 ps
Cells, taps and fill aside          10,948          10,742
Cell area                           1,498.0 um2     1,478.1 um2
==================================  ==============  ==============

4 Diagnosis
===========

The gate-enable miss of tile_cts_1 is gone. What is left closest to its limit
are the result chain outputs: the chain flop is an SDFHx1 whose ``QN`` drives
the output inverter and the next flop's scan input, 128 ps at SS, and its
budget leaves the tile 212 ps after the flop's clock. Read again with the
output load of the specification's interface (10 fF of wire and the 0.5 fF
input of a BUFx4, which the SDC now states), ``chain_out_data[4]`` misses by
2.6 ps. Scan flops were kept from resizing in every stage so far, because the
platform lists ``SDF*`` as don't-use for synthesis. After the tree the flow now
lifts that for ``SDFH`` cells (``flow/common/post_cts.tcl``), so repair can
size up such a flop.

The flow itself times ``scan_en`` and ``test_mode`` free, and its repair spent
many iterations at global route on ``scan_en`` into the gates' ``SE`` pins
(-16.8 ps), a path that exists in neither sign-off mode. The SDC now gives the
two ports no external delay when ``SCAN_CONTROLS_FREE`` is set, and keeps the
specification's values otherwise.

5 Not checked
=============

This database was not routed. Global routing of the same placement showed no
overflow (M2 43%, M3 32%, M4 11%, M5 2% of the resources) before the run was
stopped to take the changes above.
