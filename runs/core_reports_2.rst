=======================================================================
flat_timing_2, power_loads_2, clock_report_2, ir_levels_2: own reports
=======================================================================

1 Runs
======

On the sign-off command's netlist and parasitics of the top of this build
(core_signoff_4, on core_final_3) and of the tile (tile_signoff_6), at
commit 4fa3d60:

- ``make flat-timing`` (flat_timing_2): sta with the top's netlist and each
  of the sixteen tile copies read with its SPEF by -path, modes func and
  shift, corners SS and FF;
- ``make power-activity`` (power_activity_3, 67 min) and then
  ``make power-loads`` (power_loads_2): the workload, idle and half-rate
  runs of the bench on the final netlist, and standard-cell power at TT of
  the three loads from that activity;
- ``make clock-report`` (clock_report_2): insertion and spread of the
  clock trees at SS, TT and FF;
- ``make ir-levels`` (ir_levels_2): the drops of both levels added.

The checks' fault runs were not repeated on this build; they ran on the
previous one (runs/core_reports_1.rst, section 4).

2 Tool lines
============

Flat timing, ``build/report/flat_timing/*.txt`` (ps)::

    mode  corner  setup WNS  setup TNS  hold WNS  hold TNS  into a tile (setup / hold)
    func  SS          -69.2    -4297.9      12.8       0.0       -2.5 / 35.2
    func  FF          167.8        0.0      -2.5      -6.1      343.6 / -2.5
    shift SS         4464.9        0.0      12.8       0.0     4669.5 / 35.2
    shift FF         4647.9        0.0      -2.5      -6.1     4809.6 / -2.5

    FAIL  func SS: setup slack -69.2 ps
    FAIL  func FF: hold slack -2.5 ps
    PASS  shift SS
    FAIL  shift FF: hold slack -2.5 ps

    loaded nets without parasitics                 0
    loaded nets with partial parasitics            0

    worst hold (FF): u_weight_path.group[1].weight[35]$_DFF_P_/QN to u_tile_4/input_weight[35]$_DFF_P_/D

The hold path of review finding R1, from the sequencer's credit hold into
the tiles' clock-gate enables: hold +356.4 ps at SS and +185.1 ps at FF,
setup -2.5 ps at SS and +353.8 ps at FF (func mode)::

    credit hold, setup: u_sequencer.hold$_SDFF_PP0_/QN to u_tile_10/u_gate_input.u_icg/ENA
    credit hold, hold: u_sequencer.hold$_SDFF_PP0_/QN to u_tile_12/g_lane[0].u_lane.u_add.u_gate_result.u_icg/ENA

Power, ``make power-loads``::

      load         cells mW  macros mW   clock mW  leakage mW  annotated
      workload      155.924     37.863     54.312       1.973    100.00%
      idle           19.518     37.857     16.575       2.119    100.00%
      half_rate      88.635     37.863     35.546       1.984    100.00%

    ok    idle/workload 12.5% (at most 15%)
    ok    half_rate/workload 56.8% (at most 60%)
    PASS  power ratios

Clock trees, ``build/report/clock/SS.txt`` (arrivals of the rising edge, ps)::

      clk sinks                count  earliest    latest    spread      mean
      top registers            14651     522.2     784.2     185.6     621.0
      SRAM clock pins             12     443.9     712.9     203.4     568.3
      tiles (with own tree)       16     516.7     715.5     115.5     582.0
      all sinks                14679     443.9     784.2     274.7     620.9
      SRAM clock pins against top registers     -52.7 ps
      tile registers against top registers     -39.0 ps

    PASS  SS   PASS  TT   PASS  FF

IR drop of both levels, ``build/report/ir_levels.txt``::

      rail    tile %    top %    sum %  limit %
      VDD      0.432    1.873    2.305        3
      VSS      0.666    1.375    2.041        3
    PASS  IR drop of both levels

3 Result
========

Flat timing agrees with the sign-off command's setup figure (-69.2 ps at
SS). At FF it reads hold -2.5 ps on a path into tile 4, which the sign-off
run through the tile's timing view reads as met; flat timing reads the
tile's inside from its netlist and SPEF rather than from the view, and the
difference was not analysed further. The R1 credit hold path misses setup by 2.5 ps at SS flat. Power at
TT meets both ratios with the final netlist's own activity. The IR drop of
both levels added meets 3% on both supplies, so its pending row is removed.
