==============================================================================
make_signoff_3: make signoff from an empty build folder (stopped at the top's sign-off)
==============================================================================

1 Run(s)
========

``make signoff`` at commit bb18b18, started on an empty build folder (the
build link pointed at an empty folder; no result of an earlier session was
present), on this machine's 15 cores, from 22:23 to 02:41 (``time``: real
258 min, when it was stopped). Commit bb18b18 had added a second round of
the slew repair (``make core-eco2``) between the first round and the
threshold-voltage ECO. The run was stopped at the start of the top's
sign-off step, once the second round's result was found to hold 75 router
violations (section 3); the threshold-voltage ECO was then pointed back at
the first round (commit b55c5a4) and ``make signoff`` run again on the same
build folder (make_signoff_4).

Runs inside it:

==================== ======================================================
run                  result
==================== ======================================================
tile_signoff_8       SIGNOFF PASS dfc_tile, 28 passed, record passed; setup
                     +18.61 ps at SS, hold +5.71 ps at FF (tile_signoff_7's
                     figures to the last digit)
core_grt_14          the top from synthesis to global route: -11.89 ps setup,
                     TNS -41.80 ps, hold +20.03 ps, no overflow
                     (core_grt_13's figures to the last digit)
core_route_4         detailed route: the same violation counts per iteration
                     as core_route_3 (23,053, 2,968, 1,697, 44, 9, 9, 0),
                     1,090,725 um of wire and 820,099 vias, in 50 min 50 s
                     on twelve threads and 31.8 GB (core_route_3: 2 h 9 min)
core_eco_10          slew repair, first round: 118 new or resized cells,
                     1,873 wires destroyed, router violations 8,908, 407,
                     220, 1, 0; after routing -73.15 ps setup and +4.02 ps
                     hold (core_eco_9's figures), in 36 min
core_eco2_1          slew repair, second round: 13 buffers at drivers of
                     nets over 300 ps (worst load 401.0 ps at
                     ``wire47978/A``), no net over the limit after routing by
                     the stage's extraction, but 75 router violations left
                     after 64 iterations (64 min, with one restart after
                     DRT-1231); not used
core_eco_vt_7        threshold-voltage ECO on core_eco2_1: 1,593 swaps,
                     +10.06 ps setup, +4.02 ps hold, no driver over the slew
                     limit; not used
core_final_8         final stage and views on core_eco_vt_7; not used
==================== ======================================================

Stage times (end of each result): tile GDS 22:46, tile views 22:47, top
placement 22:59, tree 23:08, global route 23:43, detailed route 00:34, first
slew round 01:10, second round 02:14, top views 02:28.

2 Tool lines
============

The second round's router (``logs/5_2_eco2.log``)::

    ECO: 13 buffers at drivers of nets over 300 ps
    ECO: 316 nets of cells beside changed cells lose their wires
    ECO: 13 new or resized cells, 26 nets with changed pins, 3 nets near new supply shapes, 29 nets get new guides
    ECO: 306 signal wires destroyed (changed)
    [INFO DRT-0199]   Number of violations = 1395.
    [INFO DRT-0199]   Number of violations = 75.
    ECO: u_collector.source_column\[3\].source_position\[6\].data\[19\]$_DFF_P_/SI has no access point; net30984 loses its wire and routing starts again
    [INFO DRT-0199]   Number of violations = 1470.
    ...
    [INFO DRT-0199]   Number of violations = 75.      (43 such lines in all, the last at the 64th iteration)
    [INFO DRT-0198] Complete detail routing.

Its report (``reports/5_2_route_eco2_drc.rpt``): 18 end-of-line keep-out,
17 metal spacing, 11 cut spacing, 11 shorts, 11 rechecks, 7 end-of-line
spacing. The spacing and short pairs name the clock trunks
``clknet_0_clk_regs``, ``clknet_1_0_1_clk`` and ``clknet_1_1_1_clk``
against VDD and VSS on M1 and M2, and new driver nets (``net19840``,
``net13491``, ``net47823``) beside the edge of the SRAM
``u_weight_path.u_transposed[3].u_macro``.

3 Result
========

Every stage from an empty build folder to the first slew-repair round gave
the figures of the earlier runs to the last digit, so the flow repeats
exactly at its fixed thread counts. The second slew round removed the slew
misses by the stage's own extraction, but its routing did not close: the
stage wrote its database with 75 violations and the run went on to the
threshold-voltage ECO and the final stage, since no step counted the
router's report. Two causes are seen in the log: the halo step extends one
VDD strap again in every round (a strap's own extension counts as a strap
the next time), so nets beside the new shape are routed again; and the
buffered nets at the SRAM's edge are routed between kept wires. Neither has
been mended. Since b55c5a4 an ECO's result counts only when the router's
report lists no violation (``scripts/drc_report_clean.sh``), and the
second round is out of the chain.

The top's sign-off step had started on core_final_8 when the run was
stopped; no top sign-off figure comes from this run.
