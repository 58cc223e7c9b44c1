==============================================
core_grt_11 and core_grt_12: global routing
==============================================

1 Runs
======

``make core-grt`` on the clock-tree database of this build (floorplan with
the spine's SRAMs 0.096 um apart), after the stall of core_grt_8 to
core_grt_10. Against core_grt_10 they change the repair of the stage
(``flow/core/post_global_route.tcl``):

- a first hold pass with placement parasitics at 25 ps
  (``CORE_GRT_PRE_HOLD_MARGIN``), ahead of the pass with global-route
  parasitics at 20 ps;
- core_grt_12 only: the cells on clock nets are locked while the placer
  legalizes each repair's cells.

core_grt_11 was stopped after its first legalization (below). core_grt_12
ran to its end in 69 min 12 s (NUM_CORES 8).

2 Why the hold pass did not end
===============================

The tool's progress table counts one step for each endpoint that it
visits, and checks ``-max_passes`` and ``-max_iterations`` between passes
over all endpoints, so a long first pass is bounded by neither. With
global-route parasitics each change reroutes its nets: core_grt_8 visited
about 800 of its 7,773 endpoints in an hour. It had not stalled; it was
slow.

The stage's endpoints under 20 ps were mostly there before global routing
moved them. Hold endpoints of core_grt_8's routes before any repair
(``report_checks -path_delay min -format end -slack_max 30``, probe run on
the stage's database written before repair), counted under each slack:

============= ====== ====== ====== ====== ====== ====== ======
parasitics      <0     <5    <10    <15    <20    <25    <30
============= ====== ====== ====== ====== ====== ====== ======
global route    621    944  1,820  4,265  7,721 10,164 11,727
placement         1     13     76  3,846  7,904 10,661 12,162
============= ====== ====== ====== ====== ====== ====== ======

The tree stage repairs hold to 10 ps with placement parasitics, so the
first hold pass now runs with placement parasitics, which cost nothing to
update, and leaves the pass with global-route parasitics the endpoints that
routing itself moved.

Two probe runs tried other clock routing layers with the same derating
(``set_routing_layers -clock``): M4 to M7 routed exactly as before
(1,217,443 um of wire; the setting had no effect), and M5 to M7 read setup
-301.86 ps and hold -122.67 ps before repair, against -275.26 ps and
-118.30 ps. Neither was kept.

3 Tool lines
============

core_grt_11, after the first hold pass and its legalization (11,866 um of
cell movement, clock cells free to move)::

    Slack after hold repair with placement parasitics:
    worst slack max -638.32
    worst slack min -255.81

core_grt_12, slack after each step (global-route parasitics, ps)::

    step                          setup WNS   setup TNS   hold WNS   hold TNS
    global routing                  -275.26   -24387.87    -118.30  -13687.89
    hold, placement parasitics      -505.29   -48620.91    -103.48   -5688.50
    hold, global-route parasitics   -483.81   -75707.70       7.65       0.00
    setup repair                     -93.04     -754.79     -61.50    -244.77
    second hold repair              -411.54    -3297.35      20.00       0.00
    second electrical repair        -476.46   -18845.40     -13.63     -19.84

    [INFO RSZ-0046] Found 10655 endpoints with hold violations.   (placement parasitics)
    [INFO RSZ-0046] Found 682 endpoints with hold violations.     (global-route parasitics)
    [INFO RSZ-0046] Found 46 endpoints with hold violations.      (second hold pass)
    Legalized with 18798 clock cells locked

Worst setup path of the stage's database (probe run, global-route
parasitics), u_collector.send_index[0] to u_collector.push_data[5]/D,
-476.5 ps. Its two slowest arcs are wire::

        35   78.8   44.8   94.0  990.2 v place16342/Y (BUFx5_ASAP7_75t_SL)
         1    0.6   57.6  592.5 1582.6 v _53237_/Y (OA211x2_ASAP7_75t_R)
         1   35.9  178.9   51.2 1771.7 v place11970/Y (BUFx2_ASAP7_75t_L)
         1    4.7   59.0  208.6 1980.3 v _53251_/Y (AND3x1_ASAP7_75t_R)

Their nets' guides (odb, summed over layers) against the pins' bounding
box: net16341, 36 pins, 71.4 um half perimeter, 530.1 um of guides, 208 of
274 guide boxes on M1 to M3; net11969, 2 pins, 50.8 um, 271.3 um.

Clock nets of the same routes before any repair (probe run on the stage's
database written before repair; guide lengths summed over layers, so a
via stack counts on each layer it crosses), the longest against their
pins' bounding box (um)::

    net                                                                   hpwl    guides
    clknet_2_1_0_u_update.assembly_high_clk                               56.4     354.5
    clknet_2_2__leaf_u_collector.source_column[2].source_position[4].clk_flit  66.9  346.0
    clknet_4_14_0_u_update.first_clk                                      89.0     305.5
    clknet_2_2__leaf_u_collector.source_column[2].source_position[0].clk_flit  60.4  275.3

The second net drives the clock pin with the worst clock slew at sign-off
(core_signoff_2, 395 ps at TT).

4 Result
========

The stage finishes (core_grt_12): no overflow, hold met to 20 ps after the
second hold pass, and the last electrical repair leaves hold at -13.63 ps
and setup at -476.46 ps (TNS -18,845 ps). The setup repair had reached
-93.04 ps; the second hold pass and the electrical repair, each followed by
legalization and incremental rerouting of the moved cells' nets, took it
to -411.54 ps and -476.46 ps. The worst paths are long repair-buffer nets
routed mostly on M2 and M3 with several times their bounding box of wire.
Why those reroutes detour is not analysed yet.

Probe runs of the same repair script on the database loaded before repair
read -94.45 ps and +1.97 ps at the end. They do not compare: a database
loaded outside the stage has none of the flow's dont-use cells set, so
their repair had the whole library.

Detailed routing was started on this database (core_route_2) although
setup is far from met, since the first-pass issue asks for each level's
GDS however dirty and this session has time for one detailed route of the
top. The setup misses stand in the pending list.
