=================================================
core_eco_1 to core_eco_9: trials of the top's ECO
=================================================

1 Runs
======

The trials ran ``flow/core/eco.tcl`` on the detailed router's database of
core_route_2 (``5_2_route_drt.odb``), on twelve threads. core_eco_1 ran in
a scratch folder with the script as first written, whose repair ran inside
the router's incremental mode. core_eco_2 was ``make core-eco`` with the
repair moved ahead of the incremental mode and the supply vias added; it
was stopped in detailed routing's first iteration so that the stage could
run as two rounds. core_eco_3 ran the first of those rounds, whose repair
repeated core_eco_2's figures exactly, and was stopped in detailed
routing (section 6). core_eco_4 ran the stage once, with the clock leaves,
and routed the whole top again (section 8); its routing ended with no
violation, but the stage's last check found unrouted nets and stopped before
the database was written. core_eco_5 repeated core_eco_4 (commit 69f42d0)
with a check that names each unrouted net and keeps the database
(section 9).

2 Extraction
============

With the database's own extraction and the flow's rules, read for each
corner, the ECO session read the sign-off figures of core_signoff_2::

    ECO slack before repair:
    worst slack max -494.54
    worst slack min -12.37
    tns max -23122.64
    tns min -25.92

3 Repair inside the incremental mode (core_eco_1)
=================================================

Slew repair and the first hold pass ran; the setup repair took the worst
slack from -494.5 ps to -100.0 ps in 127 steps and then stopped::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

With the global routes loaded by ``global_route -start_incremental``, the
resizer builds its buffer trees from them, and one net's route missed a
pin. The repair now runs before the incremental mode starts, and each
changed net is marked for the router by connecting its first pin again.

4 Supply vias (core_eco_2)
==========================

pdngen cuts the M5 straps of the core grid at each tile's 2 um halo and
leaves out a via whose cut crosses the halo's edge. The rails next to the
halos of tiles 5, 7, 13 and 15 (VDD at y = 61.83 um under them, VSS at
y = 117.18 um over them) then had no via between the channels' full-height
straps. The worst drop of core_signoff_2 (22.9 mV at wire17964, x = 113.3
um) lay on the first of them. A check of the via gaps along every M2 rail
on the routed database (scratch probe, 3,856 VDD and 3,875 VSS rails) gave
the following.

.. list-table::
   :header-rows: 1

   * - Rails
     - Before
     - After 51 VDD and 40 VSS straps were extended
   * - VDD, gap over 20 um
     - 2 (64.8 and 59.4 um at y = 61.83 um)
     - none, widest 10.8 um
   * - VSS, gap over 20 um
     - 2 (59.4 um twice at y = 117.18 um)
     - none, widest 10.2 um

5 Repair (core_eco_2)
=====================

Slew and capacitance repair (10% margins), hold at 8 ps, setup at 20 ps
with TNS repair, hold again. The changed nets carry placement estimates::

    ECO slack after repair, placement estimate for changed nets:
    worst slack max -99.97
    worst slack min 8.21
    tns max -405.16
    ECO: 524 new or resized cells, 316 nets with changed pins, 378 nets near
    new supply shapes, 1457 nets to route, 1307 wires destroyed

The setup repair met 418 endpoints under its margin, removed 41 buffers,
inserted 35, resized 400 cells (340 of them to a faster Vt) and cloned 3.
The endpoints left are all in the update engine: the enables of the two
push output clock gates (-100.0 ps and -36.4 ps, fed by ``upd_out_ready``
without an input register), ``skid_data[96]`` (-50.7 ps) and 16 assembly
registers fed by the update port (-41.4 to -3.7 ps).

6 Detailed routing beside the kept wires (core_eco_3)
=====================================================

The wires of the 1,457 changed nets were destroyed and the rest kept. The
detailed router read all 851,525 guides and, in its first iteration, went
from no violation at 10% of its regions to 254,778 at 20% and 1,382,034 at
40% (23.0 GB), where core_route_2's first iteration had ended with 22,770
on the same guides. The run was stopped. The violations' kinds were not
read, since the iteration had not ended. The stage now destroys every
signal wire and routes the top again from the guides, as core_route_2 did.

7 Clock leaves (scratch probe on core_final_2)
==============================================

The clock slew misses of core_signoff_2 lie on 218 leaves whose drivers are
BUFx24 (three BUFx16f): the link queue's entry clocks reach 12 to 14 flops
over 113 to 136 um, and the collector's and update engine's leaves cross the
east macro column. Moving each leaf's flops over 50 ps at SS behind a
BUFx12f per group of at most 30 um on a side took 1,675 flop clock pins
behind 296 buffers and left 22 clock pins over 60 ps at SS (worst 121.5 ps,
an ICG's clock pin), with placement estimates for the new nets. Hold read
-26.1 ps before any repair. The stage now does this ahead of its repair.

8 Whole route from the guides (core_eco_4)
==========================================

``make core-eco`` at the working tree after commit 46e8f87, twelve threads.
The clock leaves and the repair gave::

    ECO: 1675 flop clock pins on 218 leaves moved behind 296 buffers
    ECO slack after repair, placement estimate for changed nets:
    worst slack max -99.91
    worst slack min 8.18
    tns max -354.40
    ECO: 712 new or resized cells, 836 nets with changed pins, 378 nets near
    new supply shapes, 1761 nets get new guides
    ECO: 81679 signal wires destroyed

The setup misses left are those of section 5. Detailed routing then ran as
core_route_2 had, on the same guides for every net not named above.

.. list-table::
   :header-rows: 1

   * - Iteration
     - core_route_2
     - core_eco_4
   * - 0
     - 22,770
     - 24,733
   * - 1
     - 2,799
     - 2,600
   * - 2
     - 1,558
     - 1,435
   * - last
     - 0 after 8
     - 0 after 7
   * - time, peak memory
     - 1 h 45 min, 31.9 GB
     - 1 h 31 min, 33.8 GB
   * - wire
     - 1,106,831 um
     - 1,122,448 um

After routing, ``design_is_routed`` reported unrouted nets without naming
them, and the script stopped before writing its database, so the routed
result was lost. A scratch test on the detailed router's database showed
that a clock net made by ``insert_buffer`` ahead of the incremental mode
gets guides (14 for one such net), so the new leaves are not the cause by
themselves. The stage now writes its database under another name first,
lists each unrouted net with its pins and guides, and renames the database
only when every net is routed.

9 Unrouted nets named (core_eco_5)
==================================

``make core-eco`` at commit 69f42d0 repeated core_eco_4's repair figures
and routing exactly (0 violations after 7 iterations, 1 h 28 min, 33.6 GB
peak) and then listed 83 unrouted nets, every one without a guide::

    ECO: unrouted net47861 SIGNAL, 2 pins, 0 guides
    ...
    Error: eco.tcl, 406 ECO: the design has unrouted nets, database in
    /work/main/build/dfc_core/results/5_2_route_eco_unchecked.odb

44 of them are new clock leaves (2 to 17 pins) and 39 are other nets (24
of 2 pins, one of 30). They are among the 1,761 nets that the router's
incremental mode was given, and it gave them no guide. A scratch test on
core_route_2's database gave the same for a buffer placed at its load,
while a buffer placed 80 um from its load got its guides. The stage now gives each
net without a guide one guide box over its pins, a gcell wider, on M2 to
M5, ahead of detailed routing. That version has not run: a run of the
stage takes 1 h 50 min, which did not fit in the session after this
finding.

10 Routed with guide boxes, timing lost (core_eco_6)
===================================================

``make signoff`` at commit 490dba3 ran the stage as part of its
``core-final`` step, on twelve threads, on core_route_3's detailed-router
database (``5_2_route_drt.odb``) with parasitics extracted from it in a
session of its own (``flow/core/extract.tcl``). The log is the make run's
own (``make_signoff_1.log`` in the build's log folder). Repair, with
extracted parasitics for the kept nets and placement estimates for the
changed ones::

    ECO slack before repair:
    worst slack max -69.21
    worst slack min 1.76
    Clock leaves: 1274 flop clock pins on 155 leaves moved behind 177 buffers
    ECO slack after repair, placement estimate for changed nets:
    worst slack max -17.99
    worst slack min 8.09
    ECO: 466 new or resized cells, 627 nets with changed pins, 2 nets near
    new supply shapes, 965 nets get new guides
    ECO: 40 nets without guides given guides over their pins

After repair, 13 pins were still over the 320 ps slew limit with the
extracted parasitics (worst ``hold47188/A`` at 368.0 ps): the slew repair
sizes by its placement estimate, which read those nets as within the limit.

Detailed routing ended with no violation after 7 iterations (25,209,
3,075, 1,778, 63, 14, 14, 0) in 1 h 45 min, 33.8 GB peak, 1,095,855 um of
wire, and every net was routed: the guide boxes over the pins of the nets
that the incremental mode left without guides (section 9) served. The
stage's extraction after routing then read::

    ECO slack after routing, extracted:
    worst slack max -221.81
    worst slack min -130.15
    tns max -12162.88
    tns min -3799.42

The worst setup paths end on the write data of the first forward and
transposed weight SRAMs (``u_weight_path.u_forward[0].u_macro/wd_in[89]``,
-221.8 ps), and the worst hold paths on the update engine's
``first_data`` registers (-130.2 ps), whose clocks come through the new
leaf buffers. The slew limit was missed on more pins than before, up to
768.6 ps, among them the input of the leaf buffer ``clock_split_15648095``
(646.4 ps), whose net ``clknet_4_15_0_u_update.first_clk`` has 3 pins in a
box of 42 by 51 um and 154 route guides (scratch probe of the routed
database). The stage then stopped on a bracket too many in its last
check, after its database had been written under the name
``5_2_route_eco_unchecked.odb``; the make run's next step started the stage
again, and that run was stopped.

The result is not used: the threshold-voltage ECO reads the detailed
router's database again (commit fc56799), and the final top is the one of
core_final_6. The causes of the lost timing were not analysed beyond the
lines above; a next round needs the repair to see the routed clock leaves,
for example by routing the new leaves before the hold repair.

11 Slew repair that keeps the routes (core_eco_7 to core_eco_9)
===============================================================

Commit 72db027 makes the stage a slew repair on core_route_3's
detailed-router database (``5_2_route_drt.odb``), with the parasitics of
``flow/core/extract.tcl``, and feeds its result to the threshold-voltage
ECO. Its passes (``ECO_REPAIR``) are repair_design, a buffer at the driver
of each net still over 300 ps, and hold to 3 ps; the clock leaves are left
alone and setup is left to the threshold-voltage ECO. Only the wires of
changed nets, and of the signal nets of cells within 1 um across and one
row of a changed cell, are destroyed (``ECO_REROUTE = changed``); every
other net keeps the detailed router's wires. Section 6's 1,382,034
violations with kept wires came from a session that had extracted
parasitics itself, which rewrites the wires; extraction now runs in a
session of its own.

- core_eco_7 (repair_design and hold only) was stopped in the first
  iteration of detailed routing (73 violations at 20% of its regions), to
  add the drivers pass: repair_design had left 16 pins over the limit with
  the extracted parasitics, as in core_eco_6.
- core_eco_8 stopped once on a script error in the new pass (the buffer's
  name matched one cell in each corner's library; corrected), and then in
  the detailed router's first iteration, at 40% of its regions::

      [ERROR DRT-1231] Pin u_fwd_tx.g_entry\[39\].entry_data\[25\]$_DFF_P_/D does not have access point

  That flop's D net kept its wire beside a new cell. The stage now also
  reroutes the neighbours' signal nets, and on DRT-1231 destroys the named
  pin's wire and starts the router again, at most three times.
- core_eco_9 (``make core-eco`` at commit 72db027, 1 h 22 min) ran the
  stage to its end. A scratch probe of the detailed router's database had
  found the routes of the nets left over the limit three to six times as
  long as their pins' bounding box (134 um of wire for 48 um, 184 um for
  33 um, 227 um for 71 um around a macro), which the placement estimate
  does not see; most of their drivers are scan flops, whose only size is
  x1.

Repair, with extracted parasitics for kept nets and placement estimates
for changed ones (worst setup at SS, worst hold at FF, in ps)::

    before repair                setup -69.21  hold   1.76
    repair_design: 102 slew violations, 14 resized, 69 buffers in 95 nets
    after repair_design          setup -69.21  hold  -9.79
    drivers: 24 buffers (BUFx12f, SLVT) at drivers of nets over 300 ps
    after drivers                setup -69.21  hold -21.97
    hold: 14 endpoints, 11 hold buffers
    after hold                   setup -69.21  hold   4.01
    ECO: 118 new or resized cells, 187 nets with changed pins, 2 nets near
    new supply shapes, 216 nets get new guides
    ECO: 1975 nets of cells beside changed cells lose their wires
    ECO: 1873 signal wires destroyed (changed)

Detailed routing ended with no violation after five iterations (8,908,
407, 220, 1, 0) in 1 h 9 min on twelve threads, 34.4 GB peak, 1,090,831 um
of wire, and every net was routed; no DRT-1231 stopped it. The stage's
extraction after routing read (before the threshold-voltage ECO)::

    ECO slack after routing, extracted:
    worst slack max -73.15
    worst slack min 4.02
    max slew: wire47978/A 401.04, _43414_/A3 347.63, _61114_/A2 341.70,
              _61133_/A 324.63, wire47977/A 321.03 (limit 320)

The threshold-voltage ECO on that database (core_eco_vt_6) swapped 1,651
cells, 3 of them drivers of nets over the slew limit, and read setup
+10.25 ps and hold +4.02 ps, with one pin over the limit,
``wire47978/A`` at 326.6 ps: the input of a length buffer that
repair_design placed, whose new route the estimate had judged within the
limit. SLVT is 4.97% of the core's cells.

12 Not checked
==============

Up to core_eco_6, only core_eco_6 reached a routed database, and it lost
timing. core_eco_9's result feeds the final top from commit 72db027 on;
its sign-off figures are in the run of record named in the README. The
rail check of section 4 counts vias on the rails; the drop itself is the
sign-off run's.
