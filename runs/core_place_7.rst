==========================================
core_place_7: placement with a 1.2:1 die
==========================================

1 Run
=====

The top of commit ``6624e87`` was floorplanned and placed again with
``make core-place``. The only change against core_place_6 is in
``flow/core/outline.tcl``: the die, which is the outline, now takes the 1.2:1
ratio, and the core width follows from it. In core_place_6 the core had the
ratio and the die came to 1.198:1, which the floorplan check now rejects.

2 Tool lines
============

Floorplan check (``scripts/check_floorplan.tcl``) on core_place_6 and on this
run::

    FAIL  outline 412.776 x 344.520 um, ratio 1.1981 (expected 1.2 within 0.1%)
    ok    outline 413.424 x 344.520 um, ratio 1.2000 (expected 1.2 within 0.1%)
    ok    starting utilization 53.7% (target 54%, margin 0.5)
    ok    20 channels between blocks, 5.99 to 10.04 um (at most 12, widest u_tile_13/u_tile_15)
    ok    M7 blocked over 0.339 of the core (expected 0.333)
    floorplan check: 234 checks, 0 failed

Slow-corner paths in OpenSTA (functional SDC, scan enable held at 0, ideal
clocks, placement parasitics, the SRAM derate of the SDC)::

    tns max -8.40
    wns max -8.40
    scan_out[32] (output)                 507.00  515.40   -8.40 (VIOLATED)
    u_fwd_tx.credits[5]$_SDFFE_PP0P_/D    838.42  824.08   14.34 (MET)
    u_update.upd_out_data[98]$_SDFF_PP0_/D 838.06  818.01  20.04 (MET)

Cell mix (``scripts/cell_mix.tcl``)::

    ok    SLVT 1541 of 45867 cells, 3.4% (at most 32%)
    ok    14288 of 14736 flops behind a clock gate, 97.0% (at least 92%)

3 Figures
=========

The two placements are compared below (SS, functional mode).

===============================  ==============  ==============
Figure                           core_place_6    core_place_7
===============================  ==============  ==============
Die                              412.776 x       413.424 x
                                 344.52 um       344.52 um
Outline ratio                    1.198           1.200
Starting utilization             53.8%           53.7%
Worst slack                      -15.3 ps        -8.4 ps
Worst register path              -15.3 ps        +14.3 ps
Cells of the top                 45,931          45,867
===============================  ==============  ==============

4 Diagnosis
===========

Every register path now meets. The one miss is the functional-mode output
``scan_out[32]``, which carries the last flop of top chain 32 out against the
link budget of 355 ps. The chain ends on ``u_grad_rx.arrival_index[4]``, far
from the north edge, so the stitch should end the chain on a flop near its
port, or the port buffer should be sized up, before the clock tree.

5 Not checked
=============

Hold, the clock tree and routing were not run. The tile's views were those of
tile_final_2.
