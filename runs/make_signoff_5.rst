==========================================================================
make_signoff_5: the second slew-repair round in the chain (core_signoff_12)
==========================================================================

1 Run(s)
========

``make signoff`` on the build folder of make_signoff_3 and make_signoff_4,
started at 07:14 on the flow of commit 7b3f10b (committed a minute later;
the only later edits were two comment lines in ``mk/core.mk``). The second
slew-repair round (core_eco2_4, ``runs/core_eco2_2.rst``) had been run
beforehand by the stage's own command line; its result and the first
round's were kept, and their stamps written anew, since the script's change
leaves the first round's path unchanged (section 1 of that record). The
target rebuilt the threshold-voltage ECO (its input changed), the final
stage and views of the top, and ran the tile's sign-off and the own checks.

The top's sign-off step was killed by the kernel for want of memory (its
python3 process at 14 GB), while a scratch global-route trial, a CI run
from a clean clone and the gate-level activity build ran beside it; the
steps after it that read its report failed for that reason. The top's
sign-off (``make signoff-core``, 49 min 24 s, alone on the machine) and the
last step of the target (flat timing, power loads, clock report, IR drop of
both levels and their fault runs, the router report check's fault run)
were then run by hand in the target's order.

================ ==========================================================
run              result
================ ==========================================================
tile_signoff_10  SIGNOFF PASS dfc_tile, 28 passed (tile_signoff_9's figures)
core_eco_vt_9    1,641 swaps, setup +10.42 ps, hold +4.02 ps; no driver of a
                 net over the slew limit left to swap; SLVT 4.96%
core_final_10    final stage and GDS; flow report: design area 80,437 um2,
                 no slew, capacitance, setup or hold violation (worst slew
                 slack +1.97 ps)
core_signoff_12  SIGNOFF OPEN dfc_core, 30 passed, open: clocks
core_reports_6   own checks on the final databases of both levels
flat_timing_6    flat timing across the hierarchy
================ ==========================================================

2 Tool lines
============

::

    SIGNOFF PASS dfc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals
    SIGNOFF OPEN dfc_core (not signed off): 30 passed; open: clocks; not applicable: frozen, antenna, rebuilt
    PASS  electrical   13 of 13 items passed, 266 s
    PASS  slack        42 of 42 items passed, 268 s
    OPEN  clocks       11 of 16 items passed, 628 s
    fail port_skew/func/SS/clk: 0.097623 ns (at most 0.04445), u_fwd_tx.link_valid$_SDFF_PP0_/CLK at 0.7166, mean 0.619; 47 of 456 port registers over
    fail slew/func/TT: 249.17 ps (at most 60), u_update.first_data[117]$_DFF_P_/CLK; 963 of 14736 pins over
    fail port_skew/func/TT/clk: 0.076195 ns (at most 0.04445), ...; 4 of 456 port registers over
    fail port_skew/func/FF/clk: 0.065407 ns (at most 0.04445), ...; 3 of 456 port registers over

In make_signoff_5's own top sign-off step, before it was killed, the
electrical check had failed only on its pending row ("nothing fails under
the pending row dfc_core:electrical: remove the row"); the row was removed
before core_signoff_12.

Figures of core_signoff_12 (``build/signoff/dfc_core/report.json``):
setup +6.155 ps at SS, +119.389 ps at TT, +171.680 ps at FF; hold
+4.019 ps at FF, +14.436 ps at SS, +15.581 ps at TT; shift setup
+4.465 ns at SS; IR drop 1.873%; placed cells 80,323, cell area
12,704.4 um2; wire 1,090,457 um, 823,312 vias; router violations 0, DRC
0; power 180.57 mW (leakage 1.72 mW); clock slew 249.2 ps; port skew
97.6 ps at SS.

Own checks (``make_signoff_5`` and the step run by hand)::

    SCAN FLUSH PASS: 41 chains intact, 35660 of 35660 scan flops, longest 1832
    RESET FOUR-STATE PASS: 8 control outputs known for 400 clk cycles (356 ns) after resets of 19.0 ns
      VDD      0.432    1.873    2.306        3
      VSS      0.666    1.375    2.041        3
    PASS  IR drop of both levels
    clock report: PASS  SS, PASS  TT, PASS  FF
    ok    idle/workload 12.6% (at most 15%)
    ok    half_rate/workload 56.9% (at most 60%)
    FAIL  func SS: setup slack -2.9 ps                         (flat timing)
    FAIL  func FF: hold slack -2.5 ps
    PASS  shift SS

Flat timing (flat_timing_6): setup -2.9 ps at SS (TNS -5.3 ps) on the
credit hold path from ``u_sequencer.hold`` into a tile's input clock-gate
enable, hold -2.5 ps at FF into ``u_tile_4``'s ``input_weight[35]``, as in
flat_timing_5 (-3.1 / -2.5 ps). Each fault run that ran failed its faulty
input, as it must.
