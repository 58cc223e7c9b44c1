=================================================
core_route_2: detailed routing of the top
=================================================

1 Run
=====

``make core-drt`` at commit be5dde5 (twelve threads, ``CORE_ROUTE_CORES``),
on the database of core_grt_12, beside the gate-level activity run
(power_activity_2) and a CI run at low priority. The stage's setup slack
with global-route parasitics was -476.5 ps when it started (see
runs/core_grt_11.rst for why routing went ahead).

2 Tool lines
============

Violations after each optimization iteration::

    [INFO DRT-0199]   Number of violations = 22770.
    [INFO DRT-0199]   Number of violations = 2799.
    [INFO DRT-0199]   Number of violations = 1558.
    [INFO DRT-0199]   Number of violations = 27.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 1106831 um.
    Total number of vias = 822897.
    Elapsed time: 1:44:42[h:]min:sec. CPU time: user 64043.03 sys 2933.55 (1066%). Peak memory: 31901692KB.

Wire by layer (um): M2 139,184; M3 289,863; M4 184,561; M5 210,543;
M6 187,654; M7 95,024.

3 Result
========

The detailed router ends with no violation after eight iterations in
1 h 45 min on twelve threads and 31.2 GB, against 29,481 violations after
the first iteration and 3 h 53 min on eight threads for core_route_1
(10% derating on every layer, SRAMs of the spine abutting). Its first
iteration left 22,770.

The fingerprint of the global-route stage changed after this run started,
through a comment in ``flow/core/post_global_route.tcl``; the stage's code
is the one that ran. The make call of the final stage then began the
global-route stage again, which was stopped, and the dates of the stage's
results were advanced so that make keeps them.
