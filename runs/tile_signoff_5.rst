=====================================================
tile_signoff_5: the tile rebuilt from an empty folder
=====================================================

1 Run
=====

``make tile-final tile-views`` from an empty build folder at commit
``27e7777`` (the tile's flow on four threads, then its views at SS, TT and FF,
one corner a session), then ``signoff run signoff/dfc_tile.toml -j 4 --out
build/signoff/dfc_tile``, beside the top's flow on four threads. The flow and
views took 30 minutes and the sign-off run 11 min 38 s. The flow's final
report reads a worst setup slack of +19.81 ps, as in the previous rebuild.

2 Tool lines
============

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 5 s
    PASS  grid         7 of 7 items passed, 10 s
    PASS  size         2 of 2 items passed, 21 s
    PASS  structure    7 of 7 items passed, 22 s
    PASS  design       14 of 14 items passed, 31 s
    PASS  crossings    2 of 2 items passed, 33 s
    PASS  rtl          5 of 5 items passed, 33 s
    PASS  lvs          7 of 7 items passed, 46 s
    PASS  equiv        5 of 5 items passed, 49 s
    PASS  routing      6 of 6 items passed, 65 s
    PASS  parasitics   3 of 3 items passed, 140 s
    PASS  electrical   13 of 13 items passed, 140 s
    PASS  slack        30 of 30 items passed, 140 s
    PASS  corners      11 of 11 items passed, 140 s
    PASS  exceptions   3 of 3 items passed, 208 s
    PASS  clocks       10 of 10 items passed, 208 s
    PASS  constrained  19 of 19 items passed, 208 s
    PASS  sdc          20 of 20 items passed, 208 s
    PASS  bench        14 of 14 items passed, 336 s
    PASS  power        3 of 3 items passed, 436 s
    PASS  ir           2 of 2 items passed, 449 s
    PASS  coverage     3 of 3 items passed, 486 s
    PASS  gatesim      22 of 22 items passed, 516 s
    PASS  drc          3 of 3 items passed, 522 s
    PASS  mutants      2 of 2 items passed, 658 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    PASS  faults       3 of 3 items passed, 38 s
    PASS  record       22 of 22 items passed, 0 s
    figures: bench_sample_cycles=552 bench_sustained_start_ns=10158 bench_sustained_end_ns=17519 bench_cycles=21948 bench_idle_start_ns=7302 bench_idle_end_ns=9969 bench_half_rate_start_ns=9265 bench_half_rate_end_ns=15153 synth_cells=10395 die_area_um2=2628.9 core_area_um2=2412.1 cell_area_um2=1490.7 wire_length_um=37422 power_mw=5.4674 period_ns=0.889 setup_slack_ns=0.01861 hold_slack_ns=0.005714 timed_endpoints=5378 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS dfc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals

3 Result
========

The rebuilt tile passes the sign-off command whole, with the figures of
tile_signoff_4: setup +18.6 ps at SS, hold +5.7 ps, 1,490.7 um2 of cells,
5.47 mW. The three surviving mutants named in the run's notes are the ones
listed with their reasons in the verification plan, section 4.1 Mutants.
