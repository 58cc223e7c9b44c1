=========================================
core_grt_1 to core_grt_3: global routing
=========================================

1 Runs
======

``make core-grt`` on core_cts_4. core_grt_1 used the platform's 25% derating
of every layer (commit ``0dd29cd``). core_grt_2 was meant to use 10% but set
it in the floorplan's routing script, which the database had already stored,
so it repeated core_grt_1 and was stopped. core_grt_3 sets 10% ahead of the
global route (``flow/core/global_route.tcl``, commit ``ae35d60``).

2 Tool lines
============

core_grt_1 ran 30 congestion rounds, turned off the clock nets' non-default
rules and started 30 more without settling; it was stopped after 50 minutes.

core_grt_3, congestion reports every five rounds (gcells over capacity, and
for the second set their overflow in tracks)::

    first set,  round  5:  935 gcells
    first set,  round 10:  102 gcells
    first set,  round 20:    4 gcells
    second set, round 10:   42 gcells, 2,460 tracks
    second set, round 15:   31 gcells, 1,917 tracks
    second set, round 20:    4 gcells, 4 tracks
    second set, round 25:    8 gcells, 8 tracks
    third set,  round  5:   39 gcells, 39 tracks

Most of the gcells that remained lie at y = 229.14 um on the chain pins of
the tiles, where the gcell has no capacity in the direction of the pin
(``capacity:0 usage:1 overflow:1``). At the end of the third set::

    Total         14802051       1860084           12.57%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1192633 um
    [INFO GRT-0303] Global routing runtime = 01:05:54

Pin access before it took 17 minutes (``Took 1047 seconds: pin_access``).

Repair with global-route parasitics, setup (both corners)::

       0* ... -112.814 ... 244 | u_collector.push_data\[10\]$_SDFF_PP0_/D
    final ...    0.709 ...   0 | u_update.beat_data\[110\]$_DFF_P_/D

Hold::

    [INFO RSZ-0046] Found 2894 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -131.662 | -22082.426 | u_update.skid_data[71]$_DFF_P_/D

3 Result
========

At 10% derating the top routes globally with no overflow and 12.6% of the
tracks in use, and setup is met with global-route parasitics. The hold repair
of the stage, which takes about 3 seconds a round with these parasitics and
only buffers (the delay cells are barred outside the clock tree hook), had
not finished when the session's work was landed (hold TNS from -22.1 ns down
to -5.7 ns after 990 rounds, the worst endpoint still at -117.2 ps), so the
stage wrote no database. The worst hold miss is on the push skid register, whose clock the
tree hook delays on purpose (specification, section 9.1): at core_cts_4 the
hook's own hold pass had brought every such path within 19.6 ps. Global
routing and its repair must be run again; the hold pass with delay cells
belongs in this stage too.
