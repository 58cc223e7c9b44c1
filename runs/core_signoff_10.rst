===========================================================================
core_signoff_10: sign-off of the top after the slew repair (core_final_7)
===========================================================================

1 Run
=====

``make signoff-core`` at commit 72db027, on the top of core_final_7
(detailed route of core_route_3, the slew repair of core_eco_9, the
threshold-voltage ECO of core_eco_vt_6, fill and GDS), on eight jobs:
1 h 34 min 43 s. Beside it, ``make -k -j 2`` ran the top's views and the
own checks that read only the final netlist and database (core_reports_4:
``core-views``, ``core-check-final``, ``mix-core-final``, ``scan-flush``,
``reset-four-state``, ``power-activity`` and the scan and reset fault
runs; 1 h 24 min 53 s), and after it ``make -k -j 4`` ran the reports that
read the sign-off run's netlist, parasitics and drop (``flat-timing``,
``power-loads``, ``clock-report``, ``ir-levels`` and their fault runs).
These are the steps of ``make signoff`` after ``core-final``, run by hand
in that order; the tile's steps were not run again, since no tile input
changed (tile_signoff_7 stands). The logs are ``core_signoff_10.log``,
``core_checks_7.log`` and ``last_group_7.log`` in the build's log folder.

2 Sign-off
==========

::

    SIGNOFF OPEN dfc_core (not signed off): 29 passed; open: clocks, electrical; not applicable: frozen, antenna, rebuilt
    OPEN  electrical   11 of 13 items passed, 603 s
    OPEN  clocks       11 of 16 items passed, 1231 s
    PASS  record       23 of 23 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - Figure (report.json)
     - core_signoff_9 (before)
     - core_signoff_10
   * - setup slack, func, SS / TT / FF (ps)
     - +4.9 / +118.5 / +169.3
     - +2.9 / +119.3 / +171.0
   * - worst setup path at SS
     - upd_in_data[100] into its beat register
     - upd_in_data[87] into u_update.beat_data[87]
   * - hold slack, FF / SS / TT (ps)
     - +1.8 at FF
     - +4.0 / +14.4 / +15.5
   * - shift setup at SS (ns)
     - 
     - +4.465
   * - slew over 0.32 ns, SS / TT / FF (pins)
     - 15 / 5 / 3 (worst _52100_/A 0.3798 ns)
     - 1 / 0 / 0 (wire47978/A 0.3266 ns)
   * - clock slew at TT
     - 257.86 ps, 966 pins over 60 ps
     - 248.9 ps, 963 pins over
   * - port skew of clk, SS / TT / FF (ps)
     - 97.7 / 76.3 / 65.5
     - 97.6 / 76.2 / 65.4
   * - IR drop, VDD / VSS
     - 1.87% / 1.38%
     - 1.87% / 1.38%
   * - placed cells, cell area (um2)
     - 80,214, 12,685.9
     - 80,318, 12,703.7
   * - wire length (um), vias
     - 
     - 1,090,831, 823,527

The record check compares the run's main figures with runs/signoff.csv,
which holds core_signoff_8's, and found them within its 2%; the file was
not written again (the run had no --record).

The slew miss left is the input of a length buffer that repair_design
added in the slew repair; its new route came out slower than the
placement estimate by which the repair sized it (runs/core_eco_1.rst,
section 11). Clock slew moved by 9 ps although no clock net was routed
again: the signal nets around the changed cells were, and their coupling
to the clock leaves changed.

3 Own checks and reports
========================

::

    floorplan check: 234 checks, 0 failed
    ok    41 chains stitched (expected 41)
    ok    SLVT 3992 of 80318 cells, 5.0% (at most 32%)
    ok    14288 of 14736 flops behind a clock gate, 97.0% (at least 92%)
    SCAN FLUSH PASS: 41 chains intact, 35660 of 35660 scan flops, longest 1832
    RESET FOUR-STATE PASS: 8 control outputs known for 400 clk cycles (356 ns) after resets of 19.0 ns
    workload   10158 to 17519 ns, 8280 cycles, 16562 clk toggles, 1447 s, BENCH PASS
    idle       7302 to 9969 ns, 3000 cycles, 6000 clk toggles, 137 s, BENCH PASS
    half_rate  9265 to 15153 ns, 6623 cycles, 13247 clk toggles, 663 s, BENCH PASS
    VDD      0.432    1.873    2.306        3
    VSS      0.666    1.375    2.041        3
    PASS  IR drop of both levels
    ok    idle/workload 12.6% (at most 15%)
    ok    half_rate/workload 56.9% (at most 60%)
    PASS  power ratios
    clock report: PASS  SS, PASS  TT, PASS  FF
    FAIL  func SS: setup slack -3.1 ps                         (flat timing, flat_timing_4)
    FAIL  func FF: hold slack -2.5 ps
    PASS  shift SS
    FAIL  shift FF: hold slack -2.5 ps

Flat timing (flat_timing_4) reads setup -3.1 ps at SS (total -5.6 ps),
against -2.5 ps before (flat_timing_3), on the same credit hold path of
review finding R1 from ``u_sequencer.hold`` into ``u_tile_10``'s input
clock-gate enable, and hold -2.5 ps at FF from
``u_weight_path.group[1].weight[35]`` into ``u_tile_4``'s
``input_weight[35]``, as before. The sign-off run, through the tile's
timing view, reads both as met.

The fault runs of flat timing, the clock report, the IR drop of both
levels and the power ratios failed their faulty inputs, as they must; the
scan flush and the four-state reset of both levels failed theirs
(core_reports_4).

4 Not run
=========

The tile's steps (its sign-off and own checks) were not run again, since
its inputs did not change: tile_signoff_7 (make_signoff_2) stands. ``make
signoff`` was not run as one command on this top, and not from an empty
build folder.
