=====================================================
core_signoff_3: whole sign-off run of the top, record
=====================================================

1 Run
=====

``signoff run signoff/dfc_core.toml -j 10 --record`` at commit b2b2af7, on
the layout of core_final_2 (the same as core_signoff_2), with the pending
list of that commit. It took 84 min 47 s and wrote the run's 21 figures
for the top into runs/signoff.csv.

2 Tool lines
============

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 64 s
    PASS  design       14 of 14 items passed, 90 s
    PASS  placement    4 of 4 items passed, 128 s
    PASS  structure    7 of 7 items passed, 159 s
    PASS  crossings    7 of 7 items passed, 219 s
    PASS  equiv        6 of 6 items passed, 243 s
    PASS  bench        15 of 15 items passed, 248 s
    PASS  grid         7 of 7 items passed, 274 s
    PASS  coverage     3 of 3 items passed, 316 s
    PASS  gatesim      22 of 22 items passed, 798 s
    PASS  macros       15 of 15 items passed, 798 s
    PASS  power        4 of 4 items passed, 816 s
    PASS  parasitics   3 of 3 items passed, 879 s
    OPEN  electrical   1 of 13 items passed, 879 s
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
    OPEN  slack        35 of 42 items passed, 902 s
            fail setup/func/SS: -0.49454 ns (at least 0), u_update.first_data[22]$_DFF_P_/QN to u_weight_path.u_forward[0].u_macro/wd_in[22]; 269 of 34164 endpoints miss, by 23.05 ns in all
            fail output_setup/func/SS: -0.007489 ns (at least 0), u_update.upd_out_tag[8]$_SDFF_PP0_/QN to upd_out_tag[8]; 1 of 295 endpoints miss, by 0.007489 ns in all
            fail pulse_width/func/SS: -0.015754 ns (at least 0), u_collector.source_column[2].source_position[4].data[0]$_DFF_P_/CLK; 8 of 14736 endpoints miss, by 0.08724 ns in all
            fail setup/func/TT: -0.28893 ns (at least 0), u_update.first_data[22]$_DFF_P_/QN to u_weight_path.u_forward[0].u_macro/wd_in[22]; 34 of 34164 endpoints miss, by 4.345 ns in all
            fail setup/func/FF: -0.16464 ns (at least 0), u_update.first_data[22]$_DFF_P_/QN to u_weight_path.u_forward[0].u_macro/wd_in[22]; 21 of 34164 endpoints miss, by 1.132 ns in all
            fail hold/func/FF: -0.012373 ns (at least 0), u_collector.column[3].data[30]$_DFF_P_/QN to u_collector.source_column[3].source_position[1].data[30]$_DFF_P_/D; 7 of 34158 endpoints miss, by 0.02586 ns in all
            fail hold/shift/FF: -0.012373 ns (at least 0), u_collector.column[3].data[30]$_DFF_P_/QN to u_collector.source_column[3].source_position[1].data[30]$_DFF_P_/D; 7 of 34156 endpoints miss, by 0.02593 ns in all
    PASS  corners      11 of 11 items passed, 905 s
    PASS  rtl          6 of 6 items passed, 1361 s
    PASS  lvs          7 of 7 items passed, 1406 s
    OPEN  ir           0 of 2 items passed, 1504 s
            fail drop/VDD: 3.2657 % (at most 2), 22.9 mV at wire17964 (113.346, 61.83)
            fail drop/VSS: 2.3269 % (at most 2), 16.3 mV at delaybuf_44_clk (376.542, 117.18)
    PASS  constrained  19 of 19 items passed, 1510 s
    OPEN  clocks       12 of 16 items passed, 1510 s
            fail port_skew/func/SS/clk: 0.063096 ns (at most 0.04445), u_fwd_tx.link_valid$_SDFF_PP0_/CLK at 0.7004, mean 0.6373; 81 of 456 port registers over
            fail slew/func/TT: 395.25 ps (at most 60), u_collector.source_column[2].source_position[4].data[0]$_DFF_P_/CLK; 1349 of 14736 pins over
            fail port_skew/func/TT/clk: 0.049329 ns (at most 0.04445), u_fwd_tx.link_valid$_SDFF_PP0_/CLK at 0.5508, mean 0.5014; 4 of 456 port registers over
            fail slew/shift/TT: 395.25 ps (at most 60), u_collector.source_column[2].source_position[4].data[0]$_DFF_P_/CLK; 1349 of 14736 pins over
    PASS  exceptions   3 of 3 items passed, 1510 s
    PASS  sdc          21 of 21 items passed, 1510 s
    PASS  mutants      2 of 2 items passed, 1916 s
    PASS  routing      6 of 6 items passed, 2465 s
    PASS  drc          3 of 3 items passed, 4008 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  faults       2 of 2 items passed, 1060 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row dfc_core:record: remove the row
    SIGNOFF FAIL dfc_core (not signed off): 26 passed; failed: record; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt

3 Result
========

26 checks pass, DRC, LVS, routing, levels and faults among them. The
verdict is SIGNOFF FAIL only through the pending row of the record check,
which passed its only work (writing the figures) and is now removed; with
the present pending list the same results read SIGNOFF OPEN, open on ir,
slack, clocks and electrical, whose misses stand in signoff/pending. The
top is not signed off.
