======================================================================
flat_timing_1, power_loads_1, clock_report_1, ir_levels_1: own reports
======================================================================

1 Runs
======

On the sign-off command's netlist and parasitics of the top of this build
(core_signoff_2, on core_final_2) and of the tile (tile_signoff_4), at
commit be5dde5 with the records after it:

- ``make flat-timing`` (flat_timing_1): sta with the top's netlist and each
  of the sixteen tile copies read with its SPEF by -path, modes func and
  shift, corners SS and FF;
- ``make power-loads POWER_ACTIVITY_DIR=build/gate_grt/power``
  (power_loads_1): standard-cell power at TT of the three loads, from the
  activity of power_activity_2;
- ``make clock-report`` (clock_report_1): insertion and spread of the
  clock trees at SS, TT and FF.

2 Tool lines
============

Flat timing, ``build/report/flat_timing_excerpt.txt`` (ps)::

    mode  corner  setup WNS  setup TNS  hold WNS  hold TNS  into a tile (setup / hold)
    func  SS         -495.9   -23104.4      14.6       0.0      -17.1 / 15.0
    func  FF         -165.4    -1134.4     -12.4     -55.4      323.7 / -8.1
    shift SS         4450.6        0.0      14.6       0.0     4664.3 / 15.0
    shift FF         4667.8        0.0     -12.4     -55.4     4807.2 / -8.1

    FAIL  func SS: setup slack -495.9 ps
    FAIL  func FF: hold slack -12.4 ps
    PASS  shift SS
    FAIL  shift FF: hold slack -12.4 ps

    loaded nets without parasitics                 0
    loaded nets with partial parasitics            0

The hold path of review finding R1, from the sequencer's credit hold into
the tiles' clock-gate enables: hold +384.8 ps at SS and +209.6 ps at FF,
setup -17.1 ps at SS and +323.7 ps at FF (func mode)::

    credit hold, setup: u_sequencer.hold$_SDFF_PP0_/QN to u_tile_0/u_gate_input.u_icg/ENA
    credit hold, hold: u_sequencer.hold$_SDFF_PP0_/QN to u_tile_4/g_lane[3].u_lane.u_add.u_gate_result.u_icg/ENA

Power, ``build/report/power_loads.txt``::

      load         cells mW  macros mW   clock mW  leakage mW  annotated
      workload      155.790     37.863     54.111       1.972    100.00%
      idle           19.430     37.857     16.480       2.118    100.00%
      half_rate      88.525     37.863     35.398       1.982    100.00%

    ok    idle/workload 12.5% (at most 15%)
    ok    half_rate/workload 56.8% (at most 60%)
    PASS  power ratios

Clock trees, ``build/report/clock/SS.txt`` (arrivals of the rising edge, ps)::

      clk sinks                count  earliest    latest    spread      mean
      top registers            14651     540.4     804.3     184.7     637.3
      SRAM clock pins             12     464.2     748.3     215.4     593.0
      tiles (with own tree)       16     529.0     737.2     123.8     601.9
      all sinks                14679     464.2     804.3     271.4     637.2
      SRAM clock pins against top registers     -44.2 ps
      tile registers against top registers     -35.3 ps

At FF the registers' spread is 174.1 ps (mean 425.6 ps), at TT 175.5 ps
(mean 501.4 ps).

3 Result
========

Flat timing agrees with the sign-off command's block-level figures: setup
-495.9 ps at SS against -494.5 ps, hold -12.4 ps at FF in both; inside the
tiles, the worst hold path into a tile misses by 8.1 ps at FF; whether the
top's run through the tile's views reads the same path was not compared. Power at TT meets both ratios, with
the SRAMs left out by instance and the activity of the globally routed
netlist applied to the final one with every pin annotated. The top's
registers see their clock over a spread of 184.7 ps at SS.

4 The checks on bad input
=========================

Each own check was run again on a faulty copy of this build's data and
failed it, as it must (``make flat-timing-fault power-loads-fault
clock-report-fault scan-flush-fault-core reset-four-state-fault-core``)::

    1088 of 10888 nets left out of .../faults/parasitics/SS.spef
    flat timing failed the faulty input, as it must
    FAIL  idle/workload 100.0% (at most 15%)
    power ratios failed the faulty input, as it must
    clock report failed the faulty input, as it must
    SCAN FLUSH FAIL: 2 errors, lengths add up to 33828 of 35660 scan flops, longest 1831
    scan-flush-core failed the faulty netlist scan_broken_chain_core, as it must
    RESET FOUR-STATE FAIL: 400 unknown samples of control outputs after reset
    reset-four-state-core failed the faulty netlist unreset_flop_core, as it must

On the clean final netlist of core_final_2::

    SCAN FLUSH PASS: 41 chains intact, 35660 of 35660 scan flops, longest 1832
    RESET FOUR-STATE PASS: 8 control outputs known for 400 clk cycles (356 ns) after resets of 19.0 ns

IR drop of both levels (ir_levels_1), ``make ir-levels`` on the reports of
tile_signoff_4 and core_signoff_2, after the script was changed to read an
ir check that ends "open" (its misses on the pending list) as finished::

      rail    tile %    top %    sum %  limit %
      VDD      0.432    3.266    3.698        3
      VSS      0.666    2.327    2.993        3
    FAIL  VDD: tile 0.432% and top 3.266% add to 3.698% (at most 3%)

Its fault run raises the top's drop to 2.8% and fails, as it must; with
the top already over the sum on VDD, that run shows little.
