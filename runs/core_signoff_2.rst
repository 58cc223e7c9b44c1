=======================================================
core_signoff_2: sign-off run of the routed top
=======================================================

1 Run
=====

``signoff run signoff/dfc_core.toml -j 8`` (every check) at commit be5dde5
with the records after it, on the layout of core_final_2 (build folder
``build/signoff/dfc_core``), started at 22:33. The lines below are those
the run had printed when this record was written; checks still running
then (faults and record) are given in section 3.

2 Tool lines
============

Each line's pending text, which the tool prints after a miss, is cut here::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 68 s
    PASS  placement    4 of 4 items passed, 100 s
    FAIL  structure    7 of 8 items passed, 135 s
            fail pending/*: nothing fails under the pending row dfc_core:structure: remove the row
    PASS  design       14 of 14 items passed, 147 s
    FAIL  crossings    7 of 8 items passed, 195 s
            fail pending/*: nothing fails under the pending row dfc_core:crossings: remove the row
    FAIL  equiv        6 of 7 items passed, 253 s
            fail pending/*: nothing fails under the pending row dfc_core:equiv: remove the row
    PASS  grid         7 of 7 items passed, 264 s
    PASS  bench        15 of 15 items passed, 391 s
    PASS  coverage     3 of 3 items passed, 508 s
    PASS  parasitics   3 of 3 items passed, 670 s
    OPEN  electrical   1 of 13 items passed, 671 s
            fail slew/func/SS: 221 pins over; worst place14161/A 1.116 ns (at most 0.32), u_sequencer.bank[0].entry[13].data[7]$_DFF_P_/SI 0.9951 ns (at most 0.32)
            fail capacitance/func/SS: 2 pins over; worst hold44916/Y 30.6 fF (at most 23.04), hold19574/Y 96.09 fF (at most 92.16)
            fail slew/func/TT: 106 pins over; worst u_sequencer.bank[0].entry[13].data[7]$_DFF_P_/SI 0.9679 ns (at most 0.32), load_slew47465/A 0.9642 ns (at most 0.32)
            fail capacitance/func/TT: 2 pins over; worst hold44916/Y 30.65 fF (at most 23.04), hold19574/Y 96.12 fF (at most 92.16)
            fail slew/func/FF: 95 pins over; worst _53247_/C 0.9614 ns (at most 0.32), _53237_/C 0.9614 ns (at most 0.32)
            fail capacitance/func/FF: 2 pins over; worst hold44916/Y 30.72 fF (at most 23.04), hold19574/Y 96.16 fF (at most 92.16)
            fail slew/shift/SS: 221 pins over; worst place14161/A 1.116 ns (at most 0.32), u_sequencer.bank[0].entry[13].data[7]$_DFF_P_/SI 0.9951 ns (at most 0.32)
            fail capacitance/shift/SS: 2 pins over; worst hold44916/Y 30.6 fF (at most 23.04), hold19574/Y 96.09 fF (at most 92.16)
            fail slew/shift/TT: 106 pins over; worst u_sequencer.bank[0].entry[13].data[7]$_DFF_P_/SI 0.9679 ns (at most 0.32), load_slew47465/A 0.9642 ns (at most 0.32)
            fail capacitance/shift/TT: 2 pins over; worst hold44916/Y 30.65 fF (at most 23.04), hold19574/Y 96.12 fF (at most 92.16)
            fail slew/shift/FF: 95 pins over; worst _53247_/C 0.9614 ns (at most 0.32), _53237_/C 0.9614 ns (at most 0.32)
            fail capacitance/shift/FF: 2 pins over; worst hold44916/Y 30.72 fF (at most 23.04), hold19574/Y 96.16 fF (at most 92.16)
    OPEN  slack        35 of 42 items passed, 692 s
            fail setup/func/SS: -0.49454 ns (at least 0), u_update.first_data[22]$_DFF_P_/QN to u_weight_path.u_forward[0].u_macro/wd_in[22]; 269 of 34164 endpoints miss, by 23.05 ns in all
            fail output_setup/func/SS: -0.007489 ns (at least 0), u_update.upd_out_tag[8]$_SDFF_PP0_/QN to upd_out_tag[8]; 1 of 295 endpoints miss, by 0.007489 ns in all
            fail pulse_width/func/SS: -0.015754 ns (at least 0), u_collector.source_column[2].source_position[4].data[0]$_DFF_P_/CLK; 8 of 14736 endpoints miss, by 0.08724 ns in all
            fail setup/func/TT: -0.28893 ns (at least 0), u_update.first_data[22]$_DFF_P_/QN to u_weight_path.u_forward[0].u_macro/wd_in[22]; 34 of 34164 endpoints miss, by 4.345 ns in all
            fail setup/func/FF: -0.16464 ns (at least 0), u_update.first_data[22]$_DFF_P_/QN to u_weight_path.u_forward[0].u_macro/wd_in[22]; 21 of 34164 endpoints miss, by 1.132 ns in all
            fail hold/func/FF: -0.012373 ns (at least 0), u_collector.column[3].data[30]$_DFF_P_/QN to u_collector.source_column[3].source_position[1].data[30]$_DFF_P_/D; 7 of 34158 endpoints miss, by 0.02586 ns in all
            fail hold/shift/FF: -0.012373 ns (at least 0), u_collector.column[3].data[30]$_DFF_P_/QN to u_collector.source_column[3].source_position[1].data[30]$_DFF_P_/D; 7 of 34156 endpoints miss, by 0.02593 ns in all
    PASS  corners      11 of 11 items passed, 693 s
    PASS  macros       15 of 15 items passed, 811 s
    FAIL  gatesim      22 of 23 items passed, 843 s
            fail pending/*: nothing fails under the pending row dfc_core:gatesim: remove the row
    FAIL  power        4 of 5 items passed, 928 s
            fail pending/*: nothing fails under the pending row dfc_core:power: remove the row
    FAIL  lvs          7 of 8 items passed, 1184 s
            fail pending/*: nothing fails under the pending row dfc_core:lvs: remove the row
    PASS  exceptions   3 of 3 items passed, 1391 s
    PASS  constrained  19 of 19 items passed, 1392 s
    OPEN  clocks       12 of 16 items passed, 1392 s
            fail port_skew/func/SS/clk: 0.063096 ns (at most 0.04445), u_fwd_tx.link_valid$_SDFF_PP0_/CLK at 0.7004, mean 0.6373; 81 of 456 port registers over
            fail slew/func/TT: 395.25 ps (at most 60), u_collector.source_column[2].source_position[4].data[0]$_DFF_P_/CLK; 1349 of 14736 pins over
            fail port_skew/func/TT/clk: 0.049329 ns (at most 0.04445), u_fwd_tx.link_valid$_SDFF_PP0_/CLK at 0.5508, mean 0.5014; 4 of 456 port registers over
            fail slew/shift/TT: 395.25 ps (at most 60), u_collector.source_column[2].source_position[4].data[0]$_DFF_P_/CLK; 1349 of 14736 pins over
    PASS  sdc          21 of 21 items passed, 1393 s
    OPEN  ir           0 of 2 items passed, 1741 s
            fail drop/VDD: 3.2657 % (at most 2), 22.9 mV at wire17964 (113.346, 61.83)
            fail drop/VSS: 2.3269 % (at most 2), 16.3 mV at delaybuf_44_clk (376.542, 117.18)
    FAIL  rtl          6 of 7 items passed, 1876 s
            fail pending/*: nothing fails under the pending row dfc_core:rtl: remove the row
    FAIL  routing      6 of 7 items passed, 2490 s
            fail pending/*: nothing fails under the pending row dfc_core:routing: remove the row
    PASS  mutants      2 of 2 items passed, 3663 s
    FAIL  drc          3 of 4 items passed, 4874 s
            fail pending/*: nothing fails under the pending row dfc_core:drc: remove the row
    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/*: nothing fails under the pending row dfc_core:levels: remove the row
    PASS  goals        1 of 1 items passed, 0 s
    FAIL  faults       2 of 3 items passed, 1075 s
            fail pending/*: nothing fails under the pending row dfc_core:faults: remove the row
    OPEN  record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for dfc_core: run once with --record, and commit it
    SIGNOFF FAIL dfc_core (not signed off): 15 passed; failed: gatesim, equiv, rtl, structure, crossings, routing, power, drc, lvs, levels, faults; open: ir, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt

Notes printed with the checks, in part::

    note: unread inputs that are listed: 27
    note: compared only with scan_en = 0, test_mode = 0
    note: paths that touch fakeram7_256x256, fakeram_256x64 are estimates: the timing views are typical only
    note: timed by the project's Liberty views as given, not flat: dfc_tile

3 Result
========

Passing (or failing only on a pending row that the run asks to remove):
lock, size, placement, design, grid, bench, coverage, parasitics, corners,
macros, exceptions, constrained, sdc, structure, crossings, equiv,
gatesim, power, lvs, rtl, routing, mutants, drc, levels and goals. Missing: setup by 494.5 ps at SS
(269 endpoints), output setup by 7.5 ps, minimum pulse width by 15.8 ps on
8 clock pins, hold by 12.4 ps at FF (7 endpoints), 221 slew and 2
capacitance misses, clock slew at TT on 1,349 clock pins (up to 395 ps),
port-register skew 63.1 ps at SS, and static IR drop 3.27% on VDD and
2.33% on VSS against 2%.

DRC (294 windows of the deck, 81 minutes), mutants, levels, goals and
faults pass as well, drc, levels and faults apart from their pending rows.
The run took 99 min 23 s and ends SIGNOFF FAIL, since it read the pending
list of its start, whose rows for the passing checks it asks to remove;
they are removed. The record check is open: runs/signoff.csv has no row
for the top, which a whole run with --record writes.
