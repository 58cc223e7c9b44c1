====================================================
tile_cts_1 and tile_cts_2: clock gate enables at CTS
====================================================

1 Runs
======

Both runs start from the database of tile_place_1 and build the clock tree with
``make -f mk/tile.mk tile-cts``. The SDC is read again on the built tree
(``flow/common/post_cts.tcl``), so the port budgets count from the mean clock
arrival at the registers, and setup and hold are then repaired at SS and FF.
tile_cts_1 kept the RTL's ICGx1 clock gates. tile_cts_2 upsized them to ICGx4
before the tree (``PRE_CTS_TCL``, now ``flow/common/clock_gates.tcl``). Timing
was read with the functional SDC as sign-off reads it, with propagated clocks
and placement parasitics.

2 Tool lines
============

Repair after the tree, tile_cts_1 (``logs/4_1_cts.log``)::

    [INFO RSZ-0094] Found 773 endpoints with setup violations.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 349 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 404 hold buffers.

Worst setup path at SS, tile_cts_2::

    Startpoint: chain_in_valid (input port clocked by clk)
    Endpoint: g_stage[1].u_gate_stage.u_icg
              (rising clock gating-check end-point clocked by clk)
                13.1    0.7  205.2 ^ g_lane[0].u_lane.u_add.order_large[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                      650.0  855.2 ^ input external delay
     1    6.2   15.9   19.1  878.2 ^ input41/Y (BUFx6f_ASAP7_75t_SL)
     2    3.8   19.0   26.7  904.9 ^ _18491_/Y (OR2x6_ASAP7_75t_SL)
                19.3    1.1  906.0 ^ g_stage[1].u_gate_stage.u_icg/ENA (ICGx4_ASAP7_75t_R)
                15.2    0.7  984.4 ^ g_stage[1].u_gate_stage.u_icg/CLK (ICGx4_ASAP7_75t_R)
                      -27.0  957.4   clock uncertainty
                      -65.4  892.0   library setup time
                             -14.0   slack (VIOLATED)

3 Figures
=========

The figures after the tree are listed below (SS for setup, FF for hold).

==================================  ==============  ==============
Figure                              tile_cts_1      tile_cts_2
==================================  ==============  ==============
Clock gates                         ICGx1           ICGx4
Setup WNS                           -22.7 ps        -14.0 ps
Setup TNS                           -22.7 ps        -14.0 ps
Hold WNS                            +9.9 ps         +9.9 ps
Worst endpoint                      stage 1 gate    stage 1 gate
Register latency at SS              200 to 240 ps   190 to 230 ps
Cells, taps and fill aside          11,063          10,974
Cell area                           1,490.3 um2     1,484.7 um2
==================================  ==============  ==============

4 Diagnosis
===========

Only one endpoint fails. ``chain_in_valid`` reaches the enable of the top
result-chain stage's clock gate (``load || above_valid``) through a buffer and
an OR gate, 51 ps. The specification gives ``chain_in`` an external delay of
650 ps from the mean register arrival (205 ps), while the gate's clock pin is
clocked 110 ps ahead of the registers it feeds, because the gate sits above its
two buffer levels. With the gate's setup of 65 ps and 27 ps of uncertainty the
tile has 889 - 650 - 27 - 65 - 110 = 37 ps for its 51 ps path. Upsizing the
gates to ICGx4 shortened the gate's own delay and moved the other gate-enable
paths from ``op_valid`` and ``hold`` (+4.8 and +7.6 ps in tile_cts_1) to a
safer margin, but cannot recover the two buffer levels behind the gate.

The budget is looser than the chain needs on the driving side: the upstream
tile's ``chain_out`` comes straight from a flop and leaves at about 200 ps
(tile_place_1), so a ``chain_in`` budget of 550 ps still covers it with the
channel's wire. Two remedies close the path, either of them enough:

* the specification's ``chain_in_*`` budget lowered from 650 ps to 600 ps or
  less (section 9.2), which gives at least +36 ps, or
* the top chain stage's clock gate enabled by a registered copy of
  ``chain_in_valid`` in ``rtl/dfc_tile.sv``, which changes the chain latency.

The upsizing was kept in the flow (``flow/common/clock_gates.tcl``). A larger
sink cluster for the tree (``CTS_CLUSTER_SIZE=80``, ``CTS_CLUSTER_DIAMETER=60``)
left the two buffer levels behind each gate and the slack unchanged, so it was
dropped. The RTL then took the second remedy: the top chain stage's gate is
enabled by ``load`` or a registered ``chain_active`` (tile_cts_4).

5 Not checked
=============

The trees were not routed or extracted, and the views were not rewritten from
these databases.
