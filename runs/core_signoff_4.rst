=====================================================
core_signoff_4: whole sign-off run of the top, record
=====================================================

1 Run
=====

``signoff run signoff/dfc_core.toml -j 10 --record --out
build/signoff/dfc_core`` at commit 4fa3d60, on the layout of core_final_3,
with the pending list of that commit less its row ``dfc_core:ir`` (the
flow's own drop figure of core_final_3 had fallen to 1.88%, so that row was
taken out before the run; the run's ``ir`` check then passed). It took
88 min 5 s, beside the gate-level activity run (power_activity_3), and wrote
the run's 21 figures for the top into runs/signoff.csv.

2 Tool lines
============

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 73 s
    PASS  design       14 of 14 items passed, 109 s
    PASS  placement    4 of 4 items passed, 175 s
    PASS  structure    7 of 7 items passed, 179 s
    PASS  bench        15 of 15 items passed, 229 s
    PASS  crossings    7 of 7 items passed, 242 s
    PASS  grid         7 of 7 items passed, 251 s
    PASS  equiv        6 of 6 items passed, 282 s
    PASS  coverage     3 of 3 items passed, 315 s
    PASS  parasitics   3 of 3 items passed, 591 s
    OPEN  electrical   7 of 13 items passed, 591 s
            fail slew/func/SS: 110 pins over; worst _52100_/A 0.4167 ns (at most 0.32), u_sequencer.bank[1].entry[11].data[7]$_DFF_P_/SI 0.3899 ns (at most 0.32)
            fail slew/func/TT: 6 pins over; worst place14070/A 0.3461 ns (at most 0.32), _67312_/B 0.3401 ns (at most 0.32)
            fail slew/func/FF: 3 pins over; worst place14070/A 0.3423 ns (at most 0.32), _67312_/B 0.3334 ns (at most 0.32)
    OPEN  slack        41 of 42 items passed, 596 s
            fail setup/func/SS: -0.069207 ns (at least 0), u_update.first_data[121]$_DFF_P_/QN to u_weight_path.u_forward[2].u_macro/wd_in[121]; 260 of 34164 endpoints miss, by 4.336 ns in all
    PASS  corners      11 of 11 items passed, 599 s
    PASS  gatesim      22 of 22 items passed, 728 s
    PASS  macros       15 of 15 items passed, 789 s
    PASS  power        4 of 4 items passed, 838 s
    PASS  exceptions   3 of 3 items passed, 1270 s
    PASS  constrained  19 of 19 items passed, 1271 s
    OPEN  clocks       11 of 16 items passed, 1271 s
            fail port_skew/func/SS/clk: 0.095441 ns (at most 0.04445), u_fwd_tx.link_valid$_SDFF_PP0_/CLK at 0.7164, mean 0.621; 63 of 456 port registers over
            fail slew/func/TT: 256.87 ps (at most 60), u_update.first_data[117]$_DFF_P_/CLK; 966 of 14736 pins over
    PASS  sdc          21 of 21 items passed, 1272 s
    PASS  lvs          7 of 7 items passed, 1298 s
    PASS  rtl          6 of 6 items passed, 1353 s
    PASS  ir           2 of 2 items passed, 1714 s
    PASS  mutants      2 of 2 items passed, 1949 s
    PASS  routing      6 of 6 items passed, 2619 s
    PASS  drc          3 of 3 items passed, 4234 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  faults       2 of 2 items passed, 1037 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN dfc_core (not signed off): 27 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, record

The shift-mode items of ``electrical`` and ``clocks`` fail with the same
figures as their func-mode items; ``clocks`` also fails port skew at TT
(74.9 ps, 4 of 456 port registers over) and FF (64.7 ps, 3 over).

Static drop, ``ir/VDD.log`` and ``ir/VSS.log``::

    VDD  Worstcase IR drop: 1.31e-02 V   Percentage drop  : 1.87 %
    VSS  Worstcase IR drop: 9.63e-03 V   Percentage drop  : 1.38 %

3 Result
========

SIGNOFF OPEN: every failing item is on the pending list, and the rows of
``signoff/pending`` were then rewritten with this run's figures. Against
core_signoff_2 on the previous top: setup at SS -69.2 ps for -494.5 ps
(260 endpoints for 269, -4.34 ns in all for -23.05 ns); setup at TT and FF,
hold at every corner, output setup and minimum pulse width now met; slew
misses at SS 110 for 221 and no capacitance miss; clock slew at TT 966 pins
up to 256.9 ps for 1,349 up to 395.3 ps; IR drop within the top's 2% on
both supplies (1.87% and 1.38%, for 3.27% and 2.33%). Port skew at SS
grew from 63.1 ps to 95.4 ps. DRC, LVS and routing pass again.

The failing setup endpoints at SS, grouped from the run's slack table
(``timing/func/SS/sta.tsv``) by endpoint register group and start group:
106 from the update engine's ``first_data`` and ``second_data`` into the
write data of forward macros 2 and 0 and transposed macros 2 and 0 (worst
-69.2 ps); 21 from the collector's send index into its push data
(-47.3 ps); 45 from the reset pipe into the APB counters (-42.8 ps); 55
from the reset pipe into single clock-gate enables of the sequencer's
and gradient receiver's entries (-28.6 ps and less); 5 into
``upd_out_data`` (-30.8 ps); ``upd_out_ready`` into the two push output
clock gates (-27.7 ps and -22.9 ps); 4 on the gradient link's credit count
(-25.3 ps); and update port inputs into the beat registers (-16.9 ps and
less).
