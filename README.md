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

The design is **not signed off**. The tile is routed; the top is placed. The
table below gives the state of each target; the open items are listed in
`signoff/pending` and under "Open" below.

## Targets against measured results

LAYOUT_TABLE

## Open

OPEN_LIST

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
lock,design,bench,mutants` at both levels; the tile's flow through global
placement; the floorplan and scan check on the placed tile, and once on a
deliberately broken database that it must fail; and `signoff run --early` on
the placed tile and on the top's synthesized netlist. `.ci/run` calls it.

## Other targets

| Target | Result |
|---|---|
| `make bench` | the ten testbench runs in Verilator |
| `make model` | the Murphi link and pipeline models (outside CI) |
| `make model-bug` | the same models with known faults switched on, each of which must fail |
| `make tile-final` | the tile from RTL to GDS (`build/dfc_tile/results/6_final.gds`) |
| `make tile-views` | the tile's LEF and Liberty at SS, TT and FF, each written with one corner loaded |
| `make core-place` | the top through placement, with the tile's views |
| `make core-picture` | the top's layout picture |
