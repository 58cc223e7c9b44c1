=================================================
core_route_3: detailed routing of the top
=================================================

1 Run
=====

``make core-final`` at commit fa71d24 from an empty build folder, after
``make tile-final``, ``make tile-views`` and ``make core-grt`` in the same
chain; this record covers its detailed-routing stage (twelve threads,
``CORE_ROUTE_CORES``). The global-route stage of the chain repeated
core_grt_13 exactly (setup -11.89 ps, hold +20.03 ps with global-route
parasitics, no overflow; 59 min 31 s, beside the tile's sign-off run).

2 Tool lines
============

Violations after each optimization iteration (``logs/5_2_route.log``)::

    [INFO DRT-0199]   Number of violations = 23053.
    [INFO DRT-0199]   Number of violations = 2968.
    [INFO DRT-0199]   Number of violations = 1697.
    [INFO DRT-0199]   Number of violations = 44.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 1090725 um.
    Total number of vias = 820099.
    Elapsed time: 2:09:19[h:]min:sec. CPU time: user 77951.11 sys 3140.13 (1045%). Peak memory: 31339248KB.

Wire by layer (um): M2 139,525; M3 288,886; M4 182,515; M5 208,590;
M6 184,693; M7 86,513.

3 Result
========

The detailed router ends with no violation after seven iterations in
2 h 9 min on twelve threads and 29.9 GB (core_route_2: eight iterations,
1 h 45 min). Wire length is 1,090,725 um against 1,106,831 um in
core_route_2, 8,511 um less of it on M7.
