====================================================================
power_activity_2: gate-level activity on the globally routed netlist
====================================================================

1 Run
=====

``make power-activity CORE_FINAL_DB=build/dfc_core/results/5_1_grt.odb
GATE_DIR=build/gate_grt GATE_JOBS=2`` at commit be5dde5, on the netlist of
core_grt_12 (the database that detailed routing started from) and the
tile's final netlist, beside detailed routing of the top on twelve threads.

2 Result
========

The build and the three windows took 81 min 27 s in all. Each window's run
printed the same ``FIGURE`` lines as its RTL run, ended in ``BENCH PASS``,
and its file shows the netlist's clk toggling twice a cycle:

=========  ==============  ======  ==========  ========  =========
Load       Window (ns)     Cycles  clk toggles Run (s)   SAIF (MB)
=========  ==============  ======  ==========  ========  =========
workload   10158 to 17519  8280    16562       1337      160.6
idle       7302 to 9969    3000    6000        133       147.6
half_rate  9265 to 15153   6623    13247       612       159.7
=========  ==============  ======  ==========  ========  =========

Detailed routing, fill and the final stage add no logic cell and rename no
net, so these files are meant for the routed top's netlist; ``make
power-loads`` reports how many of its pins each file annotates. Power
itself is not computed here.
