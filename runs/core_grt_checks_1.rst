=====================================================================
core_grt_checks_1: sign-off checks of the globally routed top netlist
=====================================================================

1 Run
=====

``signoff run signoff/dfc_core.toml -D stage=5_1_grt --only
equiv,rtl,structure,crossings,gatesim --out build/signoff/core_grt -j 2`` at
commit be5dde5, on the netlist of core_grt_12 (the database that detailed
routing starts from), then ``--only structure`` again after the unread write
data bits were listed (commit 7b55582). A run with --only is no sign-off
(SIGNOFF PARTIAL or FAIL); the final netlist has not been judged.

2 Tool lines
============

First run::

    OPEN  structure    5 of 6 items passed, 87 s
            fail unread_input: 27 unread inputs not listed under [[allow]] what = "unread_input": apb_pwdata[10], apb_pwdata[11], apb_pwdata[12], apb_pwdata[13], apb_pwdata[14] and 22 more
    FAIL  crossings    7 of 8 items passed, 119 s
            fail pending/*: nothing fails under the pending row dfc_core:crossings: remove the row
    FAIL  equiv        6 of 7 items passed, 165 s
            fail pending/*: nothing fails under the pending row dfc_core:equiv: remove the row
    FAIL  rtl          6 of 7 items passed, 638 s
            fail pending/*: nothing fails under the pending row dfc_core:rtl: remove the row
    FAIL  gatesim      22 of 23 items passed, 705 s
            fail pending/*: nothing fails under the pending row dfc_core:gatesim: remove the row

With the write data bits 31 to 5 listed under [[allow]] (structure only)::

    FAIL  structure    7 of 8 items passed, 78 s
            fail pending/*: nothing fails under the pending row dfc_core:structure: remove the row

3 Result
========

On the netlist that detailed routing starts from, equivalence with the
synthesized netlist, the RTL checks, crossings, the gate-level simulation
and, with the unread write data bits listed, structure have no miss; each
fails only on its own pending row, which stays until the final netlist is
judged. Detailed routing, fill and the final stage add no logic cell, so
the final netlist differs from this one by fill and tap cells alone, but
that is not checked here.
