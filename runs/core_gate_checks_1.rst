=====================================================
core_gate_checks_1: own gate-level checks on the top
=====================================================

1 Run
=====

The scan flush and four-state reset checks of ``mk/gate.mk`` at commit
``ec3d665``, on the netlist of the placed top of core_place_7 (commit
``6624e87``), written from its ``3_place.odb`` with ``write_verilog`` as
``tb/gate/write_netlist.tcl`` does, with the routed tile's netlist::

    make scan-flush-core reset-four-state-core scan-flush-fault-core \
         reset-four-state-fault-core CORE_NETLIST=build/gate/inputs/dfc_core_place.v

The top's final netlist does not exist yet, so these figures are not those
of a final netlist.

2 Tool lines
============

::

    chain  length  inverting  result
        0     652  no         intact
        1     656  no         intact
       39    1831  yes        intact
       40      83  yes        intact
    chains 41, lengths add up to 35660, netlist holds 35660 scan flops, longest 1832
    SCAN FLUSH PASS: 41 chains intact, 35660 of 35660 scan flops, longest 1832
    RESET FOUR-STATE PASS: 8 control outputs known for 400 clk cycles (356 ns) after resets of 19.0 ns
    SCAN FLUSH FAIL: 2 errors, lengths add up to 33828 of 35660 scan flops, longest 1831 (build/gate/faults/scan_broken_chain_core/scan_flush_core.txt)
    RESET FOUR-STATE FAIL: 400 unknown samples of control outputs after reset

3 Result
========

Every chain of the placed top shifts a pattern intact, none holds more than
2,000 flops, and the lengths add up to every scan flop of the top and its
sixteen tiles. The eight control outputs are known in every cycle after
reset. Both checks fail on their faults. The netlist predates the renaming
of the scan-out nets, so the bench renamed the 32 clashing instances.
