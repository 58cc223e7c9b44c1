=========================================
tile_signoff_1: first whole tile sign-off
=========================================

1 Runs
======

``signoff run signoff/dfc_tile.toml`` ran twice on the routed tile. The first
run (``tile_full_1``, on tile_final_1) stopped on the configuration: the
bench, power, IR drop, gate simulation and mutants did not build, because the
top's bench needs the SRAM macros named at the tile level too; ``sdc`` found no
port budgets, drivers or loads for the tile's ports; ``structure`` found the
unread ``test_mode``; and ``electrical`` found the scan outputs driven straight
from the last flop of each chain. The configuration now names both SRAMs,
gives the tile's port budgets as the specification derives them, and allows
``test_mode`` with its reason, and the stitch script buffers every scan port.
The second run (``tile_full_2``, on tile_final_2) read the fixed flow.

2 Tool lines
============

First run, the configuration faults::

    ERROR bench        0 of 1 items passed, 48 s
            error run: the bench does not build: %Error-MODMISSING: rtl/dfc_sram_256x64.sv:15:3: Cannot find file containing module: 'fakeram_256x64'
    FAIL  structure    5 of 6 items passed, 49 s
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
    FAIL  electrical   12 of 13 items passed, 167 s
            fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], ...

Second run, every check but the record::

    PASS  slack        30 of 30 items passed, 125 s
    PASS  clocks       10 of 10 items passed, 256 s
    PASS  power        3 of 3 items passed, 602 s
    PASS  ir           2 of 2 items passed, 804 s
    PASS  drc          3 of 3 items passed, 1151 s
    PASS  gatesim      22 of 22 items passed, 1170 s
    PASS  faults       1 of 1 items passed, 24 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for dfc_tile: run once with --record, and commit it
    SIGNOFF FAIL dfc_tile (not signed off): 27 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, goals

3 Figures
=========

The figures of the second run are listed below.

================================  ==================
Figure                            tile_full_2
================================  ==================
Setup slack, func, SS             +26.2 ps
Hold slack, func, FF              +9.3 ps
Setup slack, shift, SS            +4.59 ns
Clock skew                        28.2 ps
Clock latency, SS                 177 ps
Port skew                         20.4 ps
Power, workload at TT             5.50 mW
Static IR drop                    0.40% (2.8 mV)
DRC violations                    0
Router violations                 0
Placed cells                      10,727
Cell area                         1,472.0 um2
Utilization after routing         62.3%
Lines and branches covered        100%, 98.9%
Mutants caught                    28 of 30, 19 of 20
================================  ==================

4 Not checked
=============

The record check needs a run with ``--record``. The three surviving mutants
(reset values of ``product_valid``, ``chain_active`` and ``input_valid``)
cannot reach the ports, for the reasons in the verification document. The
tile's RTL has since gained only assertion guards, so make builds its layout
again from this commit on.
