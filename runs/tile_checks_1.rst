==============================================
tile_checks_1: own checks on the routed tile
==============================================

1 Run
=====

The project's own checks on the routed tile of tile_signoff_2 and
tile_signoff_3 (``build/dfc_tile/results/6_final.odb`` and its netlist),
at commit ``ae35d60``::

    make scan-flush-tile reset-four-state-tile scan-flush-fault-tile \
         reset-four-state-fault-tile tile-check-final mix-tile-final

2 Tool lines
============

::

    SCAN FLUSH PASS: 8 chains intact, 1308 of 1308 scan flops, longest 164
    RESET FOUR-STATE PASS: 1 control outputs known for 300 cycles after a reset of 10 cycles
    SCAN FLUSH FAIL: 2 errors, lengths add up to 1145 of 1308 scan flops, longest 164 (build/gate/faults/scan_broken_chain_tile/scan_flush_tile.txt)
    scan-flush-tile failed the faulty netlist scan_broken_chain_tile, as it must
    RESET FOUR-STATE FAIL: 293 unknown samples of control outputs after reset
    reset-four-state-tile failed the faulty netlist unreset_flop_tile, as it must
    ok    starting utilization 57.9% (target 58%, margin 0.5)
    floorplan check: 43 checks, 0 failed
    ok    SLVT 1318 of 10875 cells, 12.1% (at most 32%)
    ok    1304 of 1308 flops behind a clock gate, 99.7% (at least 92%)

3 Result
========

Every check passes on the routed tile and fails on its fault. The tile's one
control output, ``chain_out_valid``, is known in every cycle after reset. Its
own flop's reset is not visible at the port, so the fault removes the reset of
the lane's ``drain_busy`` flop behind it.
