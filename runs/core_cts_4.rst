=====================================
core_cts_4: clock tree of the top
=====================================

1 Run
=====

``make core-cts`` on core_place_10, with the clock tree hooks of commit
``0dd29cd``. Runs core_cts_1 to core_cts_3 stopped: the first on the scan
controls' crossing bound (since fixed in the constraints), the second and third
on errors in the hook.

2 Tool lines
============

SRAM clock pins on ungated register leaves (``cts_4.out``)::

    Ungated register leaves: 65
    SRAM u_stash.u_slot_macro\[0\].u_macro on leaf delaynet_139_clk, 24.2 um from its driver
    SRAM u_weight_path.u_forward\[0\].u_macro on leaf delaynet_25_clk, 147.1 um from its driver
    SRAM u_weight_path.u_transposed\[3\].u_macro on leaf clknet_leaf_76_clk, 10.2 um from its driver

Setup repair after the tree (functional constraints with the scan controls
free, both corners)::

       0* ... -173.892 ... 200 | u_sequencer.bank\[0\].entry\[16\].u_gate_entry.u_icg/ENA
    final ...    0.388 ...   0 | u_update.upd_out_data\[4\]$_SDFF_PP0_/D

Hold: the combined repair stopped at -145.5 ps with 4,964 endpoints left,
and the hold-only pass with the delay cells took them to::

    final |       0 |       5 |            0 |    +0.7% | -19.573 | -22.056 | u_weight_path.read_address[6]$_DFF_P_/SI
    worst slack max 0.09
    worst slack min -19.57

Cell mix (``make mix-core MIX_STAGE=4_cts``)::

    ok    SLVT 1977 of 68190 cells, 2.9% (at most 32%)
    ok    14288 of 14736 flops behind a clock gate, 97.0% (at least 92%)

3 Result
========

Setup is met by 0.09 ps and hold misses by 19.6 ps on one scan input, both
with placement parasitics. At first 11,726 endpoints missed hold, most of
them scan inputs between flops of different clock gates: the chains join
neighbouring flops regardless of their gate, and the tree does not balance
the gated branches against each other closely. The tree and the repair took the top from
46,993 to 68,218 cells and from 8,604 to 11,285 um2 of standard cells, most of the new ones hold buffers.
