# Polegate-DFC

Polegate-DFC is the layer-parallel dataflow core of a wafer-scale training
processor. Each core keeps one layer's 64-by-256 BF16 weight slice in SRAM,
computes the forward product of each sample's 256 activations, and later the
backward product of the sample's 64 gradients, exchanging 32-bit flits with
its neighbours over credit links. It is a hard macro in ASAP7 at 1.125 GHz
(889 ps at SS, 0.63 V, 100 C), built in two levels: sixteen hardened tiles
(`dfc_tile`) of four BF16 multiply, FP32 accumulate lanes, and a top
(`dfc_core`) with the wave sequencer, the link controllers, the update port,
the APB registers and twelve SRAM macros.

![Routed tile](runs/dfc_tile_final.png)

The routed tile is shown above (tile_signoff_3). The top of this build
(core_final_11, the layout built with the SRAM checks derated), with the tiles, the SRAM spine and the pins, is in
[runs/dfc_core.png](runs/dfc_core.png).

The design is **not signed off**. The tile is signed off (SIGNOFF PASS,
tile_signoff_6, rebuilt from an empty build folder at commit fa71d24, with
the figures of tile_signoff_3, and repeated by tile_signoff_7 and, from an
empty build folder at commit 5cc5d88, by tile_signoff_11, and at commit
2a7abef by tile_signoff_13). The top's
constraints now derate the SRAM macros' setup and hold times as well as
their delays (specification, section 9.3; commit 5cc5d88). With them the
top was laid out to GDS from an empty build folder and signed off once
(make_stages_1: core_final_11 and core_signoff_13 at commit ebe4241;
runs/core_sram_checks_1.rst, sections 13 to 16): sign-off fails on setup
at SS (-5.29 ps, 15 endpoints into the update port's input registers), on
hold at FF (-4.20 ps into an SRAM chip enable) and on output hold at FF
(-7.24 ps, 37 of 295 outputs), and its clocks check stays open
(port-register skew 156.8 ps at SS, clock slew at TT 280.0 ps); electrical,
IR drop, DRC, LVS, routing, the SDC checks, the bench and the mutants pass,
and `record` fails on the cell area recorded from the older layout
(`runs/signoff.csv` now holds this run's figures). No ECO has run on
those findings yet. The rest of this paragraph gives the
layout built at commit 7b3f10b, whose
constraints read those setup and hold times at their typical 50 ps at
every corner, so they do not show the top's setup at SS into the twelve
macros (22.5 ps more setup time) nor its hold at SS there (22.5 ps more
hold time). The first rebuild with the current constraints (make_signoff_6 and make_signoff_7,
runs/core_sram_checks_1.rst) routed the top with no violation
(core_route_6) and passed the first slew-repair round (core_eco_11), and
stopped when the second round's router was left with 760 violations
(core_eco2_5; under "Open"). A rebuild from an empty build folder
(make_stages_1) repeated every stage to the first round's end to the last
reported digit (tile_signoff_13, core_route_7, core_eco_12), and the second
round's router again stopped on pins without access point (core_eco2_8);
run again as now committed, its third session routed clean
(core_eco2_10), and the threshold-voltage ECO, final stage, views and
sign-off followed (core_eco_vt_10, core_final_11, core_signoff_13). So
`make signoff` at the current commit builds the top whose sign-off is
given above, not the one of commit 7b3f10b below. The
tile's results are rebuilt as given (tile_signoff_11 to tile_signoff_13). The
top of commit 7b3f10b is routed and has its GDS: global routing with repair ends with
no overflow (the stage repeated core_grt_13), detailed routing with no
violation in 2 h 9 min (core_route_3), then a slew repair on the routed
database that keeps the routes of every untouched net (`make core-eco`,
`flow/core/eco.tcl`: 104 buffers and 14 resized cells, the changed nets and
their neighbours' signal nets routed again with no violation in 1 h 9 min;
core_eco_9), a second round of that repair on nets still over the slew
limit by their extracted routes (`make core-eco2`: 5 buffers, routed again
with no violation; core_eco2_4), a threshold-voltage ECO (`make core-vt`,
`flow/core/eco_vt.tcl`: 1,641 cells swapped to faster versions of the
same footprint, so no wire changes; core_eco_vt_9) and the final stage,
which writes the GDS (core_final_10). The sign-off command's run on it
(core_signoff_12, runs/make_signoff_5.rst) ends SIGNOFF OPEN: 30 checks
pass, record and electrical included, and only clocks is open, with its
row in `signoff/pending`. Setup is met at every corner (+6.2 ps at SS,
+119.4 ps at TT, +171.7 ps at FF), hold at every corner in both modes
(+4.0 ps at FF), and output setup and the minimum pulse width; the slew
and capacitance limits (15 pins over before the slew repair,
core_signoff_9; 1 after its first round, core_signoff_10 and
core_signoff_11), IR drop, DRC, LVS, routing, the bench, coverage,
mutants, the SDC checks and the netlist checks pass. The misses left are
clock slew at TT on 963 flop clock pins (up to 249.2 ps against 60 ps)
and port skew at SS (97.6 ps against 44.45 ps; at TT and FF too). Flat
timing across the hierarchy, the project's own check, misses setup by
2.9 ps at SS and hold by 2.5 ps at FF on paths into tiles that the
sign-off run, through the tile's timing view, reads as met
(flat_timing_6). The table below gives the state of each target; the open
items are listed in `signoff/pending` and under "Open" below. The RTL is frozen at commit
ab555d4 (`runs/rtl_freeze.rst`).

## Targets against measured results

The targets of the specification and the figures measured so far are listed
below. The top's setup, hold, electrical, clock, IR, DRC and LVS figures
come from the layout built with the SRAM checks derated (core_signoff_13,
commit ebe4241); figures that name core_final_7, core_final_10,
core_reports_4, core_reports_6, power_loads_4, ir_levels_6 or
flat_timing_6 come from the older layouts (commits 72db027 and 7b3f10b),
since the project's own checks and reports have not yet run on
core_final_11. Each figure names the run that made it; `runs/table.csv` gives each
run's commit and the records are in `runs/`.

| Target | Limit | Tile (`dfc_tile`) | Top (`dfc_core`) |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 889 ps, setup slack >= 0 | +18.6 ps, sign-off with extracted parasitics (tile_signoff_6) | **open**: -5.29 ps at SS in func mode, from `upd_in_data[71]` into the update port's input register (15 of 34,164 endpoints, -44.87 ps in all), sign-off of the layout built with the SRAM setup times derated (core_signoff_13; the flow read +10.07 ps after the threshold-voltage ECO, core_eco_vt_10; the routed database before the ECO stages read -30.63 ps on an SRAM write-data pin, core_sram_checks_2). On the layout of commit 7b3f10b, with the SRAM setup times at their typical value: +6.2 ps at SS with extracted parasitics, +119.4 ps at TT, +171.7 ps at FF; output setup met (core_signoff_12), after the threshold-voltage ECO (-69.2 ps before it, core_signoff_4). Flat timing across the hierarchy reads -2.9 ps, on the R1 credit hold path into a tile's clock-gate enable (flat_timing_6) |
| Hold at FF | slack >= 0 | +5.7 ps (tile_signoff_6) | **open**: -4.20 ps at FF in both modes into `u_stash.u_slot_macro[2].u_macro/ce_in`, and output hold -7.24 ps at FF on 37 of 295 outputs (`fwd_out_data[2]` worst), sign-off of the layout built with the SRAM hold times derated at SS (core_signoff_13; SS hold into the SRAMs +43.30 ps before the ECO stages, core_sram_checks_2). On the layout of commit 7b3f10b, with the SRAM hold times at their typical value: met at SS, TT and FF in both modes, worst +4.0 ps (core_signoff_12); flat timing -2.5 ps at FF, on a path into a tile (flat_timing_6) |
| APB clock, asynchronous | 5 ns | none in the tile | `crossings` passes on the final netlist (core_signoff_13, core_signoff_12) |
| Modes | func, shift with full scan | both timed, shift setup +4.59 ns (tile_signoff_3); 8 chains of 163 or 164 flops flushed in simulation (tile_checks_1) | both timed at sign-off (core_signoff_10); 41 chains, 35,660 scan flops, flushed on the final netlist, and its 8 control outputs known after reset (`make scan-flush-core`, `make reset-four-state-core` on core_final_7, core_reports_4) |
| Port delays | 355 ps links, 445 ps update, 2.5 ns APB | tile budgets 450 to 650 ps | in the SDC; `sdc` passes in `--early` (CI) |
| Pin edges | links west and east, update and APB south | spine-facing edge, chain north and south | floorplan check passes on the final database (core_final_7, core_reports_4) |
| Outline | 1.2:1 | square tile | die 414.720 x 345.600 um, 1.200:1 (core_final_7, core_reports_4) |
| Starting utilization | 54% top, 58% tile | 57.9% (tile_checks_1) | 53.7% (core_final_7, core_reports_4) |
| Channels between tiles | at most 12 um | | 6.01 to 10.00 um (core_final_7, core_reports_4) |
| Layers | tile M1-M5; top M1-M7, a third of M7 reserved, M8-M9 power | routed on M2-M5 (`routing` passes, tile_signoff_6) | M7 blocked over 33.9% of the core (core_final_7, core_reports_4); global route with no overflow (core_grt_13, repeated in core_route_3's chain); detail-routed with no violation (core_route_3), and again after each slew-repair round (core_eco_9, core_eco2_4); `routing` passes (core_signoff_12) |
| Static IR drop | 3% in all (1% tile, 2% top) | 0.43% VDD, 0.67% VSS (tile_signoff_6) | 1.95% (13.62 mV) at the 50 um bumps, against 2% (core_signoff_13; 1.87% VDD and 1.38% VSS on the layout of commit 7b3f10b, core_signoff_12); with the tile's, 2.31% VDD and 2.04% VSS against 3% (ir_levels_6) |
| Standard-cell power ratios at TT | idle <= 15%, half rate <= 60% of full load | | idle 12.6%, half rate 56.9% of the workload's 156.0 mW, SRAMs left out, with the final netlist's own activity (power_loads_4) |
| Clock gating | >= 92% of flops | 99.7% (tile_checks_1) | 97.0% (core_final_7, core_reports_4) |
| SLVT share | <= 32% of cells | 12.1% (tile_checks_1) | 5.0% after the ECOs (core_final_10, core_reports_6) |
| Throughput | <= 600 cycles a sample | 552 cycles, `FIGURE sample_cycles` of the workload run (tile_signoff_3) | |
| DRC, LVS | no error beyond a stock block's | `drc` and `lvs` pass (tile_signoff_6) | `drc` and `lvs` pass (core_signoff_13; core_signoff_12 on the layout of commit 7b3f10b) |
| Slew and capacitance limits (sign-off `electrical`) | Liberty's and the SDC's, 0.32 ns slew | met (tile_signoff_6) | met: `electrical` passes (core_signoff_13, and core_signoff_12 on the layout of commit 7b3f10b), after the second slew-repair round (1 pin over at SS after the first, core_signoff_10; 15, 5 and 3 at SS, TT and FF before the repair, core_signoff_9); capacitance met |
| Clock-pin slew at TT (sign-off `clocks`) | at most 60 ps | met (tile_signoff_6) | **open**: 280.0 ps, 978 of 14,736 flop clock pins over (core_signoff_13; 249.2 ps and 963 on the layout of commit 7b3f10b, core_signoff_12) |
| Port-register skew (sign-off `clocks`) | within 5% of the period (44.45 ps) of the mean, every corner | met (tile_signoff_6) | **open**: 156.8 ps at SS (223 of 456 over), 137.2 ps at TT, 127.5 ps at FF (core_signoff_13; 97.6, 76.2 and 65.4 ps on the layout of commit 7b3f10b, core_signoff_12) |
| Mutants, coverage | 26 of 30 and 14 of 20; 90% lines and branches | 28/30 and 19/20; lines 100%, branches 98.9% (ci_fc7139d) | 30/30 and 18/20; lines 99.6%, branches 99.0% (ci_fc7139d) |

Commits of the runs named above (from `runs/table.csv`): tile_signoff_6
and core_route_3 at fa71d24; tile_signoff_3 at ec3d665; tile_checks_1 at
ae35d60; core_grt_13 at b2082b1 with uncommitted changes (the row says so);
core_signoff_4 at 4fa3d60; core_signoff_9 and tile_signoff_7
(make_signoff_2) at fc56799; core_eco_9, core_eco_vt_6, core_final_7,
core_signoff_10, core_reports_4, flat_timing_4, power_loads_4 and
ir_levels_4 at 72db027; core_eco2_4, core_eco_vt_9, core_final_10,
core_signoff_12, core_reports_6, flat_timing_6 and ir_levels_6
(make_signoff_5) at 7b3f10b; tile_signoff_11, core_cts_5 and core_grt_19
(make_signoff_6) and ci_5cc5d88 at 5cc5d88; core_grt_20 at 5cc5d88 with its
margins given on the command line, as committed in b9ff6c3; core_route_5
at b9ff6c3; tile_signoff_12, core_route_6, core_sram_checks_2, core_eco_11
and core_eco2_5 (make_signoff_7) at cc4403b; core_eco2_6 at 5737641; core_eco2_7 at a4e7b51;
tile_signoff_13, core_cts_6, core_grt_21 and core_route_7 (make_stages_1) at 2a7abef; core_eco_12 and
core_eco2_8 at 5e5112c; core_eco2_9 (scratch), core_eco_13, core_eco2_10, core_eco_vt_10, core_final_11 and
core_signoff_13 at ebe4241; ci_95ed2b3 at 95ed2b3; ci_fc7139d at fc7139d. tile_synth_1 and core_synth_1 ran on an uncommitted tree, as
their rows say. Open targets are marked **open** and listed under "Open".

The cell count of the first synthesis was 208,532 (16 x 10,438 in the tiles,
41,524 in the top: tile_synth_1, core_synth_1), against the specification's
estimate of about 370,000. Five lanes a tile would come nearer, but the fifth
lane adds cells and a macro without adding throughput, so the design keeps
four (specification, section 11, and the design review).

## Open

Each miss stands in `signoff/pending` with its figure. In short:

- The top laid out and signed off with the current constraints, which
  derate the SRAM macros' setup times by 1.45 at every corner and their
  hold times by 1.45 where SS is timed alone (specification, section
  9.3), misses setup at SS, hold and output hold at FF, and the clocks
  check (core_signoff_13, below); its rows in `signoff/pending` are
  `dfc_core:slack` and `dfc_core:clocks`. The specification's factor for the FF hold time, 0.72,
  is not used: the sign-off's `sdc` check rejects a derate that shortens a
  check (ci_6af7ae4), so the FF hold times stay at their typical 50 ps. On
  the tree-stage database of the rebuild, with placement parasitics, the
  worst SRAM input pin at SS goes from +83.67 to +61.17 ps for setup and
  from -7.70 to -30.20 ps for hold before hold repair
  (runs/core_sram_checks_1.rst). The flow's own sessions time SS and FF
  together and read the SS hold times at 50 ps, so the SS hold into the
  macros is read at 72.5 ps only by sign-off and the flat timing. The
  rebuild from an empty build folder (make_signoff_6, commit 5cc5d88)
  signed off the tile again (tile_signoff_11) and stopped at the top's
  global route, whose first hold pass put 9,110 buffers and lost setup
  (core_grt_19); with the stage's hold margins at 10 and 5 ps the stage
  ends at -1.32 ps setup and -1.55 ps hold with no overflow (core_grt_20).
  Its detailed routing, stopped in its second iteration at the end of a
  session (core_route_5), ran again in make_signoff_7 at commit cc4403b on
  the same build folder and ended with no violation after 11 iterations in
  1 h 39 min 48 s (core_route_6). On that routed database with its
  extracted parasitics, one corner a session, the worst SRAM input pin at
  SS goes from -8.13 to -30.63 ps for setup and from +65.80 to +43.30 ps
  for hold with the derated checks (before the ECO stages; at FF hold
  stays -15.79 ps, since the FF hold times are typical), so the macros'
  write-data pins are the top's worst setup endpoints before the
  threshold-voltage ECO, and the SS hold into the macros keeps 43 ps. The
  first slew-repair round routed clean (core_eco_11), but after its
  routing setup read -197.59 ps, a few hold buffers' nets up to 572 ps of
  slew, and the clock pins of the update engine's
  skid registers at 330.3 ps of slew (limit 320 ps). The second
  round put 6 driver buffers (setup -41.43 ps) and 4 hold buffers (hold
  -3.74 ps on `u_stash.u_slot_macro[2].u_macro/ce_in`), and its router
  stopped twice on a pin without access point (DRT-1231); the stage's
  retry started the router again, and its third attempt began at the
  count at which the second had stopped and ended its 64 iterations at
  760 violations (core_eco2_5). A
  change that took the stopped attempts' wires off before each retry
  found a wire on only the one net that DRT-1231 named (core_eco2_6,
  commit 5737641), so a stopped attempt leaves no wires in the database;
  the change was reverted (commit ea550a3), and how the violations carry
  into the next attempt in the same session was not found. Since commit
  a4e7b51 a round that stops on DRT-1231 runs again in a new session
  (at most four), which takes the named nets' wires off before routing;
  the second round was started so (core_eco2_7). Its second session,
  from a fresh state, also reached 750 violations within 40% of the
  router's first iteration before it stopped on DRT-1231 again, so those
  violations are not only carried over; its third session was lost with
  the build folder when the machine was replaced, at 1,211 violations
  within 60% of its first iteration, so its result is not known. The
  rebuild from an empty build folder (make_stages_1,
  runs/core_sram_checks_1.rst, sections 13 and 14) repeated the tile's
  sign-off, the top's routing (core_route_7, 48 min) and the first round
  (core_eco_12). Its second round (core_eco2_8) also split the skid
  clock's leaf (9 flops behind a buffer), took off the wires over its new
  cells and let its hold pass take setup: hold met (+3.00 ps), but setup
  fell to -165.16 ps on a flop of the split leaf (-93.48 ps before the
  hold pass), so the hold change was reverted (commit ebe4241), and the
  router stopped twice on DRT-1231 at the same two scan-enable pins as
  core_eco2_7, with 850 violations at 40% of its first iteration. A
  scratch session of the round as now committed, with both nets' wires
  off from its start, fell from 3,026 router violations after the first
  iteration to 115 after the second (core_eco2_9), so the round, whose
  third session starts so, was run again (`make core-eco2` at commit
  ebe4241, which ran the first round again too: core_eco_13, the same
  figures); its third session routed clean in 6 iterations
  (core_eco2_10), the threshold-voltage ECO met setup in the flow's
  reading (+10.07 ps, 504 swaps, core_eco_vt_10), and sign-off of the
  result (core_signoff_13) fails on setup at SS (-5.29 ps, the update
  port's input registers), hold at FF (-4.20 ps into the stash macro's
  chip enable, left by both rounds' hold passes) and output hold at FF
  (-7.24 ps), with the clocks check open (port-register skew 156.8 ps at
  SS); its rows in `signoff/pending` are `dfc_core:slack` and
  `dfc_core:clocks`. The flat timing and the project's own checks on the
  final databases (`make signoff`'s last two steps) have not run on it.
  The leaf split makes the clock reach the split flops earlier, so the
  worst setup before the threshold-voltage ECO is -93.48 ps, on
  `u_update.skid_data[8]`, against -41.43 ps in core_eco2_5. Because `flow/core/eco.tcl` changed, the next `make
  signoff` also runs the first round again. So the
  threshold-voltage ECO, the final stage, the views and the sign-off of
  the new layout have not run. The tree
  stage's hold passes stopped on two scan inputs at -50.3 and -104.2 ps,
  which a one-corner scratch probe of the same database reads as met; the
  difference is not explained (runs/core_sram_checks_1.rst).
- On the layout of commit 7b3f10b, the top's misses at sign-off (core_signoff_12) were in the clocks check
  alone. The slew limit is now met: a second round of the slew repair on
  the first round's result (`make core-eco2`, core_eco2_4,
  runs/core_eco2_2.rst) put a BUFx6f at the driver of each of the 5 nets
  over 320 ps by its extracted routes, `wire47978/A`'s among them, and its
  router ended with no violation; its earlier runs with 13 BUFx12f stalled
  near 75 violations around the new buffers (core_eco2_1 to core_eco2_3).
  The halo step (`flow/core/halo_vias.tcl`) still extends a strap by one
  rail at each call, so the second round does not call it (`ECO_HALO=0`);
  the procedure itself has not been mended. Clock slew at TT up to
  249.2 ps on 963 of 14,736 flop clock pins (1,349 pins and 395 ps before
  the tree stage split the wide leaves). The cause: the tree builder puts
  the buffer of many compact gated leaves (link queue entries, update
  engine, collector) at a branch point 80 to 90 um from their flops, so the
  leaf's own wire carries the long run (208 leaves with the buffer more
  than 10 um outside their flops' box; scratch probe of core_grt_14). Two
  trials of the tree stage judged at global route (runs/core_grt_15.rst)
  cut the flop clock pins over 60 ps at SS by global-route parasitics from
  1,131 to 10 (a buffer at the flops of each such leaf, core_grt_15) or 28
  (the leaf buffer moved to its loads, core_grt_16), but lost setup at
  global route (-66.95 and -48.21 ps against -11.89); neither is in the
  flow, routed or signed off.
  Port-register skew of 97.6 ps at SS against 44.45 ps, with 47 of 456 port
  registers over (44 before the second slew round), the latest `u_fwd_tx.link_valid` at 716.6 ps against a
  mean of 619.0 ps. Both clock misses need changes to the tree. A scratch
  probe of the final top at SS, with sign-off's parasitics, took the
  registers on timing paths from the input ports and to the output ports
  (456, as sign-off counts, though their mean arrival is 13 ps under
  sign-off's, so the two sets are not quite the same); its latest are the
  links' control registers near the west and east edges
  (`u_fwd_tx.link_valid`, `u_grad_rx.in_valid` and `link_credit`,
  `u_fwd_tx.credit_in`, `u_fwd_rx.in_valid` and `link_credit`, 65 to 110
  ps after the probe's mean), on leaves at the ends of the register tree.
  With sign-off's own arrivals and mean, 42 of the probe's 442 port
  flops lie outside the window: those six link control registers (51 to
  98 ps late) and 36 update beat registers 0 to 7 ps early
  (runs/core_grt_17.rst). A tree-stage step that gives each late group a
  buffer of its own, tapped from the register tree's ancestor net whose
  arrival comes closest to the mean, brought them to the mean at the tree
  stage with no setup lost there (core_grt_17), but the global-route
  stage's hold passes then behaved differently from the committed run's
  (7,319 hold buffers at a 25 ps margin; with that pass off, 7,747
  endpoints under the next pass's 20 ps margin, core_grt_18). Both trials
  were stopped; the step is not in the flow (its patch,
  runs/core_grt_17_post_cts.patch, applies at commit 09e67c3).
- The slew repair (`make core-eco`, core_eco_9) keeps the detailed
  router's wires of every net it does not change. An earlier form of the
  stage, with the clock leaves split and the whole top routed again
  (core_eco_6), lost 221.8 ps of setup and 130.2 ps of hold after routing
  and is not used (runs/core_eco_1.rst, section 10). The repair judges the
  nets it changes by placement estimates, and a driver buffer is placed at
  the driver whatever the route: the one slew miss left comes from that.
- The threshold-voltage ECO (`make core-vt`) met setup without changing a
  wire: 1,641 cells swapped on the second slew-repair round's database
  (core_eco_vt_9; 1,651 on the first round's, core_eco_vt_6), SLVT 5.0% of
  cells. Its hold guard reads the session's incremental
  timing after each swap, which was seen wrong for setup in the same
  session (runs/core_eco_vt_1.rst); the figures of record are the final
  stage's and sign-off's, which read hold met. Sign-off reads the
  input-port paths a few ps worse than the stage (+6.2 against +10.42 ps
  in core_signoff_12, +2.9 against +10.25 ps in core_signoff_10), since it sets each corner's input delays from that corner's own
  mean clock arrival; the stage's 10 ps target covers that.
- Flat timing across the hierarchy (flat_timing_6) reads setup -2.9 ps at
  SS (-3.1 ps in flat_timing_4 and flat_timing_5, -2.5 ps before the slew
  repair, flat_timing_3) on the credit hold
  path of review finding R1 from `u_sequencer.hold` into tile 10's input
  clock-gate enable, and hold -2.5 ps at FF in both modes from the top's
  weight registers into tile 4's `input_weight[35]`. The sign-off run
  through the tile's timing view reads both as met; the flat run reads the
  tile's inside from its netlist and SPEF. Both stand in `signoff/pending`
  under `flat_timing`. A scratch probe of core_final_9 with the flow's
  parasitics read the same credit hold path into `u_tile_10/hold` at
  +27.0 ps through the tile's view, about 30 ps more than flat timing; a
  tile view written in a scratch session from sign-off's tile SPEF gave the
  same setup and hold arcs on that pin to the last digit, so the tile's
  extraction is not the cause. The cause has not been found.
- `make signoff` ran as one command from end to end (make_signoff_2,
  commit fc56799, 1 h 57 min, runs/make_signoff_2.rst), on the build
  folder of the earlier runs: the content of every stage's inputs was
  unchanged, so it rebuilt no stage, and its tile-final, tile-views,
  core-final and core-views steps found their results in place. It ran the
  sign-off command on both levels (tile_signoff_7: SIGNOFF PASS;
  core_signoff_9: SIGNOFF OPEN with core_signoff_8's figures) and every own
  check and fault run, and ended listing flat timing's step as failed. The
  sign-off command's exit status does not count SIGNOFF OPEN as a failure,
  so that list does not name the top's sign-off step; its SIGNOFF line
  does. The stages were last built from an empty build folder at commit
  fa71d24, and those that changed since on the cached build. On the top
  of commit 72db027 the steps of `make signoff` after `core-final` were run
  by hand in the target's order (core_signoff_10, runs/core_signoff_10.rst),
  not as the one command. `make signoff` from an empty build folder at
  commit bb18b18 (make_signoff_3, runs/make_signoff_3.rst) rebuilt both
  levels and repeated every earlier figure to the last digit up to the
  first slew-repair round (tile_signoff_8: SIGNOFF PASS; core_grt_14,
  core_route_4 in 50 min 50 s, core_eco_10); it was stopped at the top's
  sign-off step after the second round (core_eco2_1) left router
  violations, and `make signoff` at commit b55c5a4 carried on from the
  same build folder (make_signoff_4, 83 min 49 s, runs/make_signoff_4.rst):
  tile SIGNOFF PASS (tile_signoff_9) and the top SIGNOFF OPEN with
  core_signoff_10's figures to the last digit (core_signoff_11), every own
  check and fault run as before, and flat timing's step listed as failed
  (flat_timing_5: -3.1 / -2.5 ps). Every result of the design has thus been
  rebuilt from an empty build folder by `make signoff`, in two runs at two
  commits. `make signoff` at commit 7b3f10b (make_signoff_5,
  runs/make_signoff_5.rst) rebuilt the top from the threshold-voltage ECO
  on, after the second slew-repair round had been run by its own command
  line (core_eco2_4); its top sign-off step was killed for want of memory
  while other jobs ran beside it, so that step (core_signoff_12, 49 min 24
  s, alone) and the target's last step were run again by hand in the
  target's order. The stages from the second slew-repair round on have
  therefore not yet been rebuilt by one `make signoff` from an empty build
  folder.
- The push skid register's clock comes late through the tree hook's skew
  buffers, so its hold and setup windows conflict: the global-route stage's
  last hold pass put an HB4 delay cell on the D pin of `skid_data[104]`,
  which left setup -89.3 ps there (core_grt_7). A delay that only the short
  paths from the sequencer's entries see would sit on each entry's leg of
  the read multiplexer; a registered `upd_out_ready` would remove the skew
  buffers but changes the port's timing (below).
- The Murphi link model is complete only at two stash slots. At four slots,
  the smallest size at which the deadlock case of the design review can arise,
  the search did not finish within five minutes (doc/protocol_model.rst).
- The region-reset case of the testbench releases two link partners 16 cycles
  from the core, one beyond the specification's 15-cycle limit, and passes
  because the simulated reset synchronizer resolves at the nominal edge; the
  late resolution, which sets the limit, is not simulated
  (doc/verification.rst).
- `upd_out_ready` reaches two clock-gate enables without an input register,
  because a registered ready would break the valid/ready rule with registered
  outputs (doc/links.rst). The layout skews those two gates' clocks to meet it
  (specification, section 9.1). The ECO swapped both gates to SLVT, whose
  setup time is shorter, and sign-off reads them as met (+119.3 ps at TT is
  the skid gate's; at SS the worst path is elsewhere, core_signoff_10).
- Surviving mutants whose effect cannot reach the ports are listed with their
  reasons in doc/verification.rst.
- The tile's `test_mode` input is declared for the scan interface and not read
  (allowed in its sign-off configuration with that reason).
- The gate-level scan and reset benches rename any instance that shares its
  name with a net; the flow no longer produces such names.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the self-checking top-level testbench and its link, update and APB models |
| `model/` | the bit-exact reference model, the test-case generator and the Murphi protocol models |
| `tests/cases/` | generated test inputs (with their generator in `model/`) |
| `tests/faults/` | deliberate faults that the project's own checks must catch |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS settings and the floorplan, pin, power-grid, scan, clock and view scripts |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, registers, links, lanes, top units, verification, protocol model, design review, integration |
| `runs/` | the table of runs, a record of each run that decided something, layout pictures |

## Tools

The project needs the installed `signoff` command (the sign-off of every
level: only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys (with `read_slang`),
Verilator, Icarus Verilog, KLayout and Python 3. `make model` also needs the
Debian package `rumur`.

## Test command

    make ci

This runs the reference model's self-test; `signoff run --only
lock,design,bench,coverage,mutants` at both levels; the tile's flow through
global placement; the floorplan and scan check on the placed tile, and once on
a deliberately broken database that it must fail; the clock-gating and SLVT
check on the placed tile and on a broken copy; and `signoff run --early` on
the placed tile and on the top's synthesized netlist. `.ci/run` calls it. A
run from a clean clone of commit 7ae212e with an empty HOME took 18 min 4 s
on this machine (ci_7ae212e).

## Other targets

| Target | Result |
|---|---|
| `make signoff` | both levels from RTL to GDS and views, `signoff run` on the tile and then the top, and the project's own checks below on the final databases; it lists the steps that failed |
| `make bench` | the eleven testbench runs in Verilator |
| `make model` | the Murphi link and pipeline models (outside CI) |
| `make model-bug` | the same models with known faults switched on, each of which must fail |
| `make tile-final`, `make tile-views` | the tile to GDS, and its LEF, netlist and Liberty at SS, TT and FF, each corner written in a session of its own |
| `make core-place`, `core-cts`, `core-grt`, `core-drt`, `core-route`, `core-final` | the top stage by stage, each redone only when its inputs' content changes; `core-drt` is the detailed router alone, on twelve threads (1 h 45 min in core_route_2) |
| `make core-eco` | the slew repair on the detailed router's database, with extracted parasitics: repair_design, a buffer at the driver of each net still over 300 ps, hold to 3 ps, and only the changed nets and their neighbours' signal nets routed again (`5_2_route_eco.odb`) |
| `make core-eco2` | a second round of the slew repair on the first round's result, with the parasitics extracted after its routing: a BUFx6f at the driver of each net over the 320 ps limit and hold to 3 ps, straps left alone (`5_2_route_eco2.odb`; 5 buffers, router clean in 6 iterations, core_eco2_4, `runs/core_eco2_2.rst`). Its first runs, with 13 BUFx12f at nets over 300 ps, stalled near 75 router violations (core_eco2_1 to core_eco2_3) |
| `make core-vt` | the threshold-voltage ECO on the second slew-repair round's database: cells on paths under a 10 ps setup target, and drivers of nets over the slew limit, swapped to faster versions of the same footprint under a hold guard; no wire changes (`5_2_route_vt.odb`, which the fill and final stages read) |
| `make core-views` | the top's LEF, netlist, SPEF, GDS and Liberty at SS, TT and FF |
| `make tile-check`, `make core-check` | the floorplan and scan check; `tile-check-fault` and `core-check-fault` show it failing on a broken database |
| `make mix-tile`, `make mix-core` | the clock-gating and SLVT shares of a database; `mix-fault` shows the check failing |
| `make scan-flush`, `make reset-four-state` | the gate-level scan flush through every chain and the four-state reset run in Icarus, at both levels; `*-fault` targets show each failing |
| `make power-activity`, `make power-loads` | the gate-level activity of the workload, idle and half-rate windows, and standard-cell power of the three loads at TT with their ratios |
| `make flat-timing`, `make clock-report`, `make ir-levels` | flat timing across the hierarchy at SS and FF, the top's clock insertion and skew, and the IR drop of both levels added; each has a `-fault` target |
