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
(core_final_12), with the tiles, the SRAM spine and the pins, is in
[runs/dfc_core.png](runs/dfc_core.png).

The design is **not signed off**. The tile is signed off (SIGNOFF PASS:
tile_signoff_6 at commit fa71d24, repeated from empty build folders by
tile_signoff_11 at commit 5cc5d88 and tile_signoff_13 at commit 2a7abef,
each with the figures of tile_signoff_3). The top's constraints derate
the SRAM macros' setup and hold times as well as their delays
(specification, section 9.3). With them the top was laid out to GDS from
an empty build folder (make_stages_1, commits 2a7abef to ebe4241;
runs/core_sram_checks_1.rst, sections 13 to 16), and the
threshold-voltage ECO then ran again with port paths judged as sign-off
reads them and a hold pass of its own (commit 2e52448; core_eco_vt_11,
core_final_12; section 17 of that record). The sign-off run on that
layout (core_signoff_14) meets setup and hold at every corner in both
modes: setup +8.38 ps at SS, +117.6 ps at TT and +173.5 ps at FF, output
setup +12.03 ps at SS, hold +3.55 ps and output hold +2.48 ps at FF, and
hold +6.6 ps at SS with the SRAM hold times derated. Electrical limits,
IR drop, DRC, LVS, routing, the SDC checks, the bench, coverage, the
mutants, gate-level simulation and the record pass. Run again with the slack
check's pending row removed, the command ends SIGNOFF OPEN, 30 checks
passed and `clocks` open (core_signoff_15, runs/core_sram_checks_1.rst, section 17). The `clocks` check
is open, with its row in `signoff/pending`: port-register skew 156.8 ps at
SS against 44.45 ps, and clock slew at TT up to 280.0 ps against 60 ps,
both of which need a change to the clock tree. The project's flat timing
across the hierarchy misses hold by 6.5 ps at FF on paths into tiles,
which sign-off reads through the tile's timing view as met
(flat_timing_7; under "Open"). The stages after the second slew-repair
round were run by their own targets at commit 2e52448 (`make core-vt`,
`core-final`, `core-views`, `signoff-core`, then the checks and reports of
`make signoff`'s last two steps), not as one `make signoff`. The table
below gives the state of each target; the open items are listed in
`signoff/pending` and under "Open" below. The RTL is frozen at commit
ab555d4 (`runs/rtl_freeze.rst`). The bench's `numerics` run reads a
case file of rounding decisions (`tests/cases/rounding.hex`, commit
ce8e52b) that is newer than the sign-off runs named above and their
gate-level simulation of the bench; the bench, coverage and mutant
checks pass with it at both levels (bench_rounding_1).

## Targets against measured results

The targets of the specification and the figures measured so far are listed
below. Each figure names the run that made it; `runs/table.csv` gives each
run's commit and the records are in `runs/`.

| Target | Limit | Tile (`dfc_tile`) | Top (`dfc_core`) |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 889 ps, setup slack >= 0 | +18.6 ps, sign-off with extracted parasitics (tile_signoff_6) | +8.38 ps at SS in func mode, from `upd_in_valid` into the update beat gate's enable; +117.6 ps at TT, +173.5 ps at FF; output setup +12.03 ps at SS (core_signoff_14). Flat timing across the hierarchy reads -13.7 ps on the update port's outputs, whose port budgets it takes over the tiles' registers too (flat_timing_7; under "Open") |
| Hold at FF | slack >= 0 | +5.7 ps (tile_signoff_6) | +3.55 ps at FF in both modes (the chain from `u_tile_9` into `u_tile_12`), output hold +2.48 ps at FF, +6.6 ps at SS with the SRAM hold times derated (core_signoff_14). **open** in flat timing: -6.5 ps at FF on paths into tiles (flat_timing_7) |
| APB clock, asynchronous | 5 ns | none in the tile | `crossings` passes on the final netlist (core_signoff_14) |
| Modes | func, shift with full scan | both timed, shift setup +4.59 ns (tile_signoff_3); 8 chains of 163 or 164 flops flushed in simulation (tile_checks_1) | both timed at sign-off, shift setup +4.50 ns at SS (core_signoff_14); 41 chains, 35,660 scan flops, flushed on the final netlist, and its 8 control outputs known after reset (`make scan-flush-core`, `make reset-four-state-core`, core_reports_7) |
| Port delays | 355 ps links, 445 ps update, 2.5 ns APB | tile budgets 450 to 650 ps | in the SDC; `sdc` passes (core_signoff_14) |
| Pin edges | links west and east, update and APB south | spine-facing edge, chain north and south | floorplan check passes on the final database (core_reports_7) |
| Outline | 1.2:1 | square tile | die 414.720 x 345.600 um, 1.200:1 (core_reports_7) |
| Starting utilization | 54% top, 58% tile | 57.9% (tile_checks_1) | 53.7% (core_reports_7) |
| Channels between tiles | at most 12 um | | 6.01 to 10.00 um (core_reports_7) |
| Layers | tile M1-M5; top M1-M7, a third of M7 reserved, M8-M9 power | routed on M2-M5 (`routing` passes, tile_signoff_6) | M7 blocked over 33.9% of the core (core_reports_7); detail-routed with no violation (core_route_7), and again after each slew-repair round (core_eco_13, core_eco2_10); `routing` passes (core_signoff_14) |
| Static IR drop | 3% in all (1% tile, 2% top) | 0.43% VDD, 0.67% VSS (tile_signoff_6) | 1.95% VDD (13.6 mV) and 1.37% VSS at the 50 um bumps, against 2% (core_signoff_14); with the tile's, 2.38% VDD and 2.04% VSS against 3% (ir_levels_7) |
| Standard-cell power ratios at TT | idle <= 15%, half rate <= 60% of full load | | idle 12.6%, half rate 56.9% of the workload's 155.8 mW, SRAMs left out, with the final netlist's own activity (power_loads_5) |
| Clock gating | >= 92% of flops | 99.7% (tile_checks_1) | 97.0% (core_reports_7) |
| SLVT share | <= 32% of cells | 12.1% (tile_checks_1) | 3.9% after the ECOs (core_reports_7) |
| Throughput | <= 600 cycles a sample | 552 cycles, `FIGURE sample_cycles` of the workload run (tile_signoff_3) | 552 cycles (`goals`, core_signoff_14) |
| DRC, LVS | no error beyond a stock block's | `drc` and `lvs` pass (tile_signoff_6) | `drc` and `lvs` pass (core_signoff_14) |
| Slew and capacitance limits (sign-off `electrical`) | Liberty's and the SDC's, 0.32 ns slew | met (tile_signoff_6) | met: `electrical` passes, worst slew 309.2 ps at SS (core_signoff_14) |
| Clock-pin slew at TT (sign-off `clocks`) | at most 60 ps | met (tile_signoff_6) | **open**: 280.0 ps, 978 of 14,736 flop clock pins over (core_signoff_14) |
| Port-register skew (sign-off `clocks`) | within 5% of the period (44.45 ps) of the mean, every corner | met (tile_signoff_6) | **open**: 156.8 ps at SS (223 of 456 over), 137.2 ps at TT, 127.4 ps at FF (core_signoff_14) |
| Mutants, coverage | 26 of 30 and 14 of 20; 90% lines and branches | 28/30 and 19/20; lines 100%, branches 98.9% (ci_fc7139d; the same with the rounding case file, bench_rounding_1) | 30/30 and 18/20; lines 99.6%, branches 99.0% (ci_fc7139d; the same shares in core_signoff_14 and bench_rounding_1) |

Commits of the runs named above (from `runs/table.csv`): tile_signoff_3 at
ec3d665; tile_checks_1 at ae35d60; ci_fc7139d at fc7139d; tile_signoff_6
at fa71d24; tile_signoff_11 at 5cc5d88; tile_signoff_13 and core_route_7
(make_stages_1) at 2a7abef; core_eco_13 and core_eco2_10 at ebe4241;
core_eco_vt_11, core_final_12, core_signoff_14, core_reports_7,
power_loads_5, ir_levels_7, clock_report_5 and flat_timing_7 at 2e52448;
core_signoff_15 and ci_8a710ed at 8a710ed; core_eco_vt_12 and core_final_13
at 631d5f5; ci_c98acbd at c98acbd; bench_rounding_1 at ce8e52b;
ci_a6e3aa2 at a6e3aa2.
tile_synth_1 and core_synth_1 (below) ran on an uncommitted tree, as their
rows say. Open targets are marked **open** and listed under "Open".

The cell count of the first synthesis was 208,532 (16 x 10,438 in the tiles,
41,524 in the top: tile_synth_1, core_synth_1), against the specification's
estimate of about 370,000. Five lanes a tile would come nearer, but the fifth
lane adds cells and a macro without adding throughput, so the design keeps
four (specification, section 11, and the design review).

## Open

Each miss stands in `signoff/pending` with its figure. In short:

- Clocks (`dfc_core:clocks`, core_signoff_14): port-register skew 156.8 ps
  at SS against 44.45 ps (223 of 456 port registers over; the latest,
  `u_update.upd_out_data[35]`, at 773.4 ps against a mean of 616.7 ps),
  137.2 ps at TT and 127.4 ps at FF; clock slew at TT up to 280.0 ps on
  978 of 14,736 flop clock pins, against 60 ps. Both need changes to the
  clock tree, which the ECO stages leave alone. The cause of the slew:
  the tree builder puts the buffer of many compact gated leaves (link
  queue entries, update engine, collector) at a branch point 80 to 90 um
  from their flops, so the leaf's own wire carries the long run (scratch
  probe of core_grt_14). Two trials of the tree stage (runs/core_grt_15.rst)
  cut the flop clock pins over 60 ps at SS by global-route parasitics from
  1,131 to 10 and 28, but lost setup at global route (-66.95 and -48.21 ps
  against -11.89 ps); a tree-stage step that gives each late group of port
  registers a buffer of its own brought them to the mean at the tree stage
  (core_grt_17), but the global-route stage's hold passes then put over
  7,000 buffers (core_grt_18). None of them is in the flow, routed or
  signed off; the last one's patch, runs/core_grt_17_post_cts.patch,
  applies at commit 09e67c3. The top's clocks have not been rebuilt since
  the SRAM checks were derated, which widened the port-register skew from
  97.6 ps (layout of commit 7b3f10b, core_signoff_12) to 156.8 ps.
- Flat timing across the hierarchy (`flat_timing`, flat_timing_7), the
  project's own check: hold -6.5 ps at FF in both modes (-99.0 ps in all),
  every miss on a path into a tile (`u_weight_path.group[3].weight[85]`
  into `u_tile_13`'s `input_weight[21]`; `scan_in[14]` into `u_tile_0`,
  -6.4 ps; the chain from `u_tile_9` into `u_tile_12`, -6.0 ps, a wire
  between the tiles with no cell of the top on it), which sign-off reads
  through the tile's timing view as met (+3.55 ps on the chain). The
  margin belongs at the tile's inputs, whose layout this round leaves as
  it is. Setup reads -13.7 ps at SS (5 endpoints) on the update port's
  outputs from `upd_out_data[16]`, which sign-off reads at +12.03 ps: the
  flat session's constraints take the port budgets from the mean clock
  arrival of the top's and the tiles' registers together, the tiles'
  registers are clocked 40.7 ps earlier on average (clock_report_5), and
  sign-off takes the top's alone; this was not traced further. The credit
  hold path of review finding R1 reads +26.9 ps there.
- The specification's factor for the SRAM hold time at FF, 0.72, is not
  used: the sign-off's `sdc` check rejects a derate that shortens a check
  (ci_6af7ae4), so the FF hold times stay at their typical 50 ps. The
  flow's own sessions time SS and FF together and read the SS hold times
  at 50 ps, so the SS hold into the macros is read at 72.5 ps only by
  sign-off and the flat timing.
- The threshold-voltage ECO (`make core-vt`) judges port paths by the
  distance between the flow's reference register and the one sign-off
  takes at each corner (`flow/core/port_offsets.tcl`); it corrects only
  paths of `clk`, and judges setup at the slow corner and hold at the fast
  one. The guards on each swap read the cell's own pins uncorrected, so a
  cell on an input-port path is guarded by a setup slack 14 ps better than
  sign-off's; whether any of the hold pass's 170 swaps in core_eco_vt_11
  sits on such a path was not checked, and sign-off reads setup met. Its
  hold guard and its hold pass read the session's incremental
  timing after each swap, which was seen wrong for setup in the same
  session (runs/core_eco_vt_1.rst); the figures of record are sign-off's.
  The flow's own final report keeps the flow's port budgets (setup
  -3.34 ps on one output, hold -1.49 ps; core_final_12).
- The slew repair (`make core-eco`, `make core-eco2`) keeps the detailed
  router's wires of every net it does not change. An earlier form of the
  stage, with the clock leaves split and the whole top routed again
  (core_eco_6), lost 221.8 ps of setup and 130.2 ps of hold after routing
  and is not used (runs/core_eco_1.rst, section 10). The repair judges the
  nets it changes by placement estimates. Its second round's router
  stopped on pins without access point (DRT-1231) in two sessions, and the
  third, with those nets' wires taken off from its start, routed clean
  (core_eco2_10); how violations carry from a stopped attempt into the
  next one in the same session was not found (runs/core_sram_checks_1.rst,
  sections 11 and 12). The halo step (`flow/core/halo_vias.tcl`) extends a
  strap by one rail at each call, so the second round does not call it
  (`ECO_HALO=0`); the procedure itself has not been mended.
- The tree stage's hold passes stopped on two scan inputs at -50.3 and
  -104.2 ps, which a one-corner scratch probe of the same database reads
  as met; the difference is not explained (runs/core_sram_checks_1.rst).
- `make signoff` ran as one command from an empty build folder at commits
  bb18b18 and b55c5a4 (make_signoff_3 and make_signoff_4), on an earlier
  layout. The current layout's stages were built by their own targets
  (make_stages_1, and the steps named above at commit 2e52448), so one
  `make signoff` from an empty build folder has not yet built it.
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
  setup time is shorter, and sign-off reads them as met (core_signoff_14).
- The gate-level simulation of the bench on the final netlists (sign-off
  `gatesim`) has not run with the rounding case file: the last sign-off
  runs (core_signoff_14 and 15, tile_signoff_13) are older than it, and
  the layouts were not rebuilt for it (bench_rounding_1).
- The rounding case file's classes are defined on the exact sum. No class
  sets each of the 24 bits that enter the adder's alignment sticky OR
  alone, and which of those cases can decide a rounding has not been
  worked out (doc/verification.rst, section 2).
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
on this machine (ci_7ae212e); from a clean clone of commit 8a710ed, beside
a sign-off run, 17 min 45 s (ci_8a710ed), of commit c98acbd, 17 min
20 s (ci_c98acbd), and of commit a6e3aa2, with the rounding case file,
20 min 11 s (ci_a6e3aa2).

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
| `make core-eco2` | a second round of the slew repair on the first round's result, with the parasitics extracted after its routing: the flops over 300 ps of clock slew put behind buffers of their own, a BUFx6f at the driver of each net over the 320 ps limit and hold to 3 ps; the changed nets, their neighbours' and those with wires over new cells are routed again, straps left alone, and a session whose router stops on a pin without access point runs again with that net's wire off (`5_2_route_eco2.odb`; core_eco2_10: clean in the third session, 6 iterations) |
| `make core-vt` | the threshold-voltage ECO on the second slew-repair round's database: cells on paths under a 10 ps setup target, and drivers of nets over the slew limit, swapped to faster versions of the same footprint under a hold guard, then cells on paths under the 5 ps hold guard swapped to slower versions where setup allows; port paths judged as sign-off reads them (`flow/core/port_offsets.tcl`); no wire changes (`5_2_route_vt.odb`, which the fill and final stages read; core_eco_vt_11) |
| `make core-views` | the top's LEF, netlist, SPEF, GDS and Liberty at SS, TT and FF |
| `make tile-check`, `make core-check` | the floorplan and scan check; `tile-check-fault` and `core-check-fault` show it failing on a broken database |
| `make mix-tile`, `make mix-core` | the clock-gating and SLVT shares of a database; `mix-fault` shows the check failing |
| `make scan-flush`, `make reset-four-state` | the gate-level scan flush through every chain and the four-state reset run in Icarus, at both levels; `*-fault` targets show each failing |
| `make power-activity`, `make power-loads` | the gate-level activity of the workload, idle and half-rate windows, and standard-cell power of the three loads at TT with their ratios |
| `make flat-timing`, `make clock-report`, `make ir-levels` | flat timing across the hierarchy at SS and FF, the top's clock insertion and skew, and the IR drop of both levels added; each has a `-fault` target |
