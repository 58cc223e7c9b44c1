==============================================================================
core_sram_checks_1: SRAM setup and hold times derated, and the top laid out again
==============================================================================

1 Cause
=======

Both modes of the top's constraints derated only the delay arcs of the SRAM
macros (``set_timing_derate -late -cell_delay 1.45`` and ``-early
-cell_delay 0.72`` on fakeram7_256x256 and fakeram_256x64). The macros'
setup and hold times are timing checks, which only ``-cell_check`` derates,
so they were read at their typical 50 ps at every corner: 22.5 ps
optimistic for setup at SS, and for hold at SS by the same amount.

2 The timer alone
=================

A DFFHQNx1_ASAP7_75t_R of the kit's SS library whose QN drives ``we_in`` of
a fakeram7_256x256, clock 889 ps, ``report_checks -to m/we_in`` for max and
min in OpenSTA (scratch script, run on this machine):

=============================================================  =============  ============
Derate on the macro                                            setup time     hold time
=============================================================  =============  ============
none                                                           50.00 ps       50.00 ps
``-late -cell_delay 1.45``, ``-early -cell_delay 0.72``         50.00 ps       50.00 ps
``-late -cell_check 1.45``, ``-early -cell_check 0.72``         72.50 ps       36.00 ps
``-late -cell_check 1.45``, ``-early -cell_check 1.45``         72.50 ps       72.50 ps
=============================================================  =============  ============

The setup check takes the late factor and the hold check the early one.

3 The mend
==========

Commit e4f5035 gave the setup times the late factor 1.45 at every corner and
the hold times the factor of the corner being timed (1.45 at SS, 1.00 at TT,
0.72 at FF). The early sign-off run on the top's synthesized netlist in CI
from a clean clone of commit 6af7ae4 (ci_6af7ae4) failed its ``sdc`` check
on it::

    FAIL  sdc          19 of 21 items passed, 86 s
            fail derate/func: fakeram7_256x256 -early -cell_check, fakeram_256x64 -early -cell_check: the derate helps, by 28%
            fail derate/shift: fakeram7_256x256 -early -cell_check, fakeram_256x64 -early -cell_check: the derate helps, by 28%

The sign-off lets no derate shorten a check, so the FF hold time of 36 ps
that the issue's factors give is not allowed. Commit 5cc5d88 keeps the
setup times at 1.45 at every corner, derates the hold times by 1.45 where a
session times SS alone (sign-off reads each corner in a session of its own,
with ``SIGNOFF_ROLE``; the timing views name ``VIEW_CORNER`` and the flat
timing ``FLAT_CORNER``), and leaves them typical elsewhere: at TT, at FF and
in the flow's sessions, which load SS and FF together. The same early run
on that commit passes ``sdc`` with 21 of 21 items at all three corners, and
CI from a clean clone of it passed (ci_5cc5d88, 27 min 41 s).

4 Before and after, on one database
===================================

The top's tree-stage database of make_signoff_6 (``4_cts.odb``, built from
commit 5cc5d88), with placement parasitics, timed in openroad one corner a
session, once with the constraints of commit d09c163 (before) and once
with those of 5cc5d88 (after, the corner named as sign-off names it). The
pin is ``u_weight_path.u_forward[0].u_macro/we_in``; "worst" is the worst
of all 2,424 SRAM input pins other than the clocks.

======  ==================  ===========  ===========  ==============  ==============
Corner  SDC                 setup time   hold time    worst setup     worst hold
======  ==================  ===========  ===========  ==============  ==============
SS      before              50.00 ps     50.00 ps     +83.67 ps       -7.70 ps
SS      after               72.50 ps     72.50 ps     +61.17 ps       -30.20 ps
FF      before              50.00 ps     50.00 ps     +445.98 ps      -36.62 ps
FF      after               72.50 ps     50.00 ps     +423.48 ps      -36.62 ps
======  ==================  ===========  ===========  ==============  ==============

The worst setup pin at SS is ``u_stash.u_slot_macro[3].u_macro/addr_in[0]``
and the worst hold pin ``u_weight_path.u_forward[3].u_macro/wd_in[78]``
(hold is repaired after this stage). These are tree-stage figures with
placement parasitics, not sign-off figures.

5 The layout again (make_signoff_6)
===================================

``make signoff`` at commit 5cc5d88 on an empty build folder (the first
attempt, at commit e4f5035, was stopped in the tile's routing when the
constraints changed).

- Tile: rebuilt, SIGNOFF PASS, 28 passed (tile_signoff_11: +18.61 ps setup
  at SS, +5.71 ps hold at FF, 1,490.7 um2 of cells; tile_signoff_10's
  figures to the last digit).
- Top, tree stage (``logs/4_1_cts.log``): the hold pass found 11,878
  endpoints under its 10 ps margin, put 11,442 hold buffers and stuck at
  -104.2 ps on ``u_update.skid_tag[1]$_DFF_P_/SI``; the hold-only pass after
  it put 9 and stopped at -50.3 ps on a scan input of the sequencer's bank
  entries. Setup +0.16 ps, placement parasitics. core_cts_4 had stopped at
  -19.6 ps on one scan input, with about as many buffers.
- Top, global route (core_grt_19): setup -325.0 ps with global-route
  parasitics before any repair, -194.5 ps after the electrical repair (230
  buffers), hold -108.8 ps. The first hold pass (placement parasitics,
  25 ps margin) found 10,084 endpoints and put 9,110 hold buffers; setup
  fell to -1,229.7 ps, as in the tap trial core_grt_17 (7,319 buffers,
  -1,195.9 ps). The run was stopped there. In the runs of record this pass
  stuck on one input-port endpoint and put few buffers (runs/core_grt_17.rst),
  so its margin was never tested on the rest.

A scratch probe of the tree-stage database (openroad, one corner a
session, placement parasitics, the flow's constraints with the scan
controls free) reads the two scan inputs on which the stage's hold passes
stopped as met: ``u_sequencer.bank[1].entry[2].data[23]$_DFF_P_/SI`` at
+40.96 ps (FF) and +95.42 ps (SS), ``u_update.skid_tag[1]$_DFF_P_/SI`` at
+67.89 ps (FF) and +158.84 ps (SS). The stage's own session, with both
corners loaded, read -50.3 and -104.2 ps. The difference is not explained.

6 Global route with smaller hold margins (core_grt_20)
======================================================

``make core-grt CORE_GRT_PRE_HOLD_MARGIN=10 CORE_GRT_HOLD_MARGIN=5`` on the
tree-stage database above (54 min 43 s; the values were then committed in
``mk/core.mk``, which leaves the stage's stamp as the run wrote it). Hold
is repaired once more after detailed routing, with extracted parasitics, to
3 ps, so the stage's margins need only keep that repair small; the first
pass takes the tree stage's own margin. Tool lines of ``logs/5_1_grt.log``
(global-route parasitics unless named, ps)::

    step                                   setup WNS   setup TNS    hold WNS
    global routing                           -324.99   -13453.41     -108.77
    electrical repair (230 buffers)          -194.45    -9613.66     -108.77
    hold, placement parasitics (79 found,    -196.15    -9947.36     -108.77
      75 buffers)
    hold (1,386 found, 476 buffers)          -272.12   -17402.40        3.90
    setup repair (305 found)                  -22.32      -85.56      -37.15
    second hold repair (37 found)            -183.33    -1399.23        3.90
    second electrical repair                  -84.00     -391.64      -31.43
    second setup repair                        -1.32       -1.32      -31.43
    third hold repair (10 found)               -1.32       -1.32       -1.55

The first route had no overflow on any layer, and no incremental route
wrote a congestion report. Against core_grt_14 (margins 25 and 20 ps:
-11.89 ps setup, TNS -41.80 ps, hold +20.03 ps) the stage ends 10.6 ps
better in setup and leaves hold to the routed repair.

7 Detailed routing (core_route_5)
=================================

``make core-final`` at commit b9ff6c3 on core_grt_20's database, twelve
threads: the first iteration ended with 21,705 violations (core_route_4:
23,053), after about 37 minutes at up to 26.8 GB. The run was stopped in
its second iteration, so no routed database, ECO stage or sign-off of this
layout exists yet.

8 The layout carried on (make_signoff_7)
========================================

``make signoff`` at commit cc4403b on make_signoff_6's build folder, whose
stages up to global route (core_grt_20) kept their stamps, so the target
began at the detailed router. The commits after b9ff6c3 change only the
README and ``runs/``.

- Tile: SIGNOFF PASS, 28 passed (tile_signoff_12: tile_signoff_11's
  figures to the last digit, +18.61 ps setup at SS, +5.71 ps hold at FF).
- Top, detailed routing (core_route_6, twelve threads): 21,705 violations
  after the first iteration, 2,498 after the second, 1,383, 59, 6, 6 and
  then 1 for four iterations, and 0 after the eleventh; 1 h 39 min 48 s,
  peak 30.7 GB (``logs/5_2_route.log``).

9 Before and after, on the routed database
==========================================

The detailed router's database (``5_2_route_drt.odb``) with the stage's
extracted parasitics (``5_2_route_drt.spef``), timed as in section 4: one
corner a session, the corner named as sign-off names it, the scan controls
held as in func mode, once with the constraints of commit d09c163 (before)
and once with those of the head (after). These are figures before the ECO
stages, which repair hold and setup next.

======  ======  ===========  ===========  ==============  ==============
Corner  SDC     setup time   hold time    worst setup     worst hold
======  ======  ===========  ===========  ==============  ==============
SS      before  50.00 ps     50.00 ps     -8.13 ps        +65.80 ps
SS      after   72.50 ps     72.50 ps     -30.63 ps       +43.30 ps
FF      before  50.00 ps     50.00 ps     +294.30 ps      -15.79 ps
FF      after   72.50 ps     50.00 ps     +271.80 ps      -15.79 ps
======  ======  ===========  ===========  ==============  ==============

The setup and hold times are those at
``u_weight_path.u_forward[0].u_macro/we_in``; "worst" is the worst of the
2,424 SRAM input pins other than the clocks. The worst setup pin at SS is
``u_weight_path.u_forward[2].u_macro/wd_in[242]`` both times, and it is
the worst setup endpoint of the whole top at SS (-30.63 ps, the same as
the first ECO round's own reading before repair). The worst hold pin at SS
is ``u_weight_path.u_transposed[3].u_macro/wd_in[202]``, at FF
``u_stash.u_slot_macro[2].u_macro/addr_in[7]``. So the derated setup
times make the macros' write-data pins the top's critical setup endpoints
before the threshold-voltage ECO, while the SS hold into the macros keeps
more than 43 ps with the derated hold times: the flow's sessions, which
read the SS hold times at 50 ps, leave no SS hold miss at the macros to
sign-off here.

10 The ECO rounds of make_signoff_7
===================================

Tool lines of ``logs/5_2_eco.log`` and of the target's log for the second
round (extracted parasitics, both corners in one session, the SRAM hold
times at 50 ps as in every flow session; ps).

First round (core_eco_11, ``make core-eco``, about 1 h 24 min from the
database's write to the stage's end)::

    before repair                       setup -30.63   hold -35.66
    repair_design (57 buffers, 10 resized)    -30.13        -39.34
    23 buffers at drivers over 300 ps         -30.13        -39.34
    hold (903 endpoints found, 7 buffers)     -30.13         -5.69  (RSZ-0064)
    ECO: 7873 nets of cells beside changed cells lose their wires
    router: 14,880 violations after the first iteration, 0 after the seventh
    after routing, extracted                 -197.59         -5.26

The first round touched four times as many neighbour nets as core_eco_9
(1,975). After its routing setup read -197.59 ps, and the nets of a few hold
buffers reached 572 ps of slew (``_43808_/B1`` behind ``hold38756``); the
worst setup paths were not read; the clock pins of the update engine's skid registers read up
to 330.3 ps (``u_update.skid_data[8]$_DFF_P_/CLK``), over the
320 ps limit. A scratch probe of the round's database with its extracted
parasitics at SS alone reads the same pins at up to 329.85 ps: they are 9
of the loads of one leaf, ``clknet_4_5__leaf_u_update.skid_clk``, driven by
a BUFx24 and spread over 51 by 42 um (x 206.8 to 257.9 um, y 21.7 to
64.1 um). Neither round changes clock nets, so these pins stay over the
limit in every later stage of this layout.

Second round (core_eco2_5, ``make core-eco2``, about 1 h 52 min)::

    before repair                       setup -197.59  hold -5.26
    6 buffers at drivers over 320 ps           -41.43         -5.26
    hold (35 endpoints found, 4 buffers)       -41.43         -3.74  (RSZ-0064)
    ECO: 601 nets of cells beside changed cells lose their wires

The hold left is on ``u_stash.u_slot_macro[2].u_macro/ce_in`` (-3.74 ps).
The router stopped twice with DRT-1231 on a scan-enable pin of the
forward transmitter's queue (``u_fwd_tx.g_entry[35].entry_data[3]`` after
about 20% of the first iteration, ``g_entry[43].entry_data[7]`` at about
40% of the second attempt's), and the stage's retry took the wire off
that pin's net and started again. The third attempt's first progress line
read 760 violations, the count at which the second attempt had stopped,
and it ended its 64 iterations with 760 (403 shorts, 256 end-of-line keep-outs, 53 metal
spacings, 28 end-of-line spacings, 14 cut spacings, 6 cut shorts, most on
M2 to M4, in groups near the south edge between x = 180 and 300 um and
near (280, 300) um); setup read -55.78 ps after it. The stage's router
check failed, so no database of the round was taken (the result is kept
as ``5_2_route_eco2.odb.drc_failed``), and the chain's later stages did
not run: no threshold-voltage ECO, final stage, GDS, views or sign-off of
the new layout exist. The target's next step would have built the round
again, and was stopped.

11 A trial of the router retry (core_eco2_6)
============================================

The count of the third attempt's first progress line (760 at 10%) was the
count at which the second attempt had stopped, and the second attempt's
first line (10 at 10%) the count at which the first had stopped. Taking
that for wires left in the database, commit 5737641 made each retry take
the wires off every net that had none before the first attempt. The
second round was started again on the first round's result with that
script, by the stage's own command line with the stage's settings
(core_eco2_6). Its first attempt stopped as before, at about 20% of the
first iteration on ``u_fwd_tx.g_entry[35].entry_data[3]$_DFF_P_/SE``, and
the retry found a wire on only one of those nets, the one that DRT-1231
had named::

    ECO: u_fwd_tx.g_entry\[35\].entry_data\[3\]$_DFF_P_/SE has no access point; net16545 loses its wire and routing starts again
    ECO: the stopped attempt's wires taken off 1 nets

So a stopped attempt leaves no wires in the database, and the change
mended nothing; it was reverted (commit ea550a3), and the stage's script
is again as at commit cc4403b. The violations that a stopped attempt had
found are carried into the next attempt in the same session by some other
means, which was not found. Running each attempt in a session of its own,
from the database as it was before routing, would not carry them; that
has not been tried. core_eco2_6 was stopped in its second attempt, since with the
change a no-op it would repeat core_eco2_5.

12 The retry in a session of its own (core_eco2_7)
==================================================

Commit a4e7b51 ends an ECO round's session when its router stops with
DRT-1231, after listing the named pin's net in
``results/5_2_route_eco2_retry_nets.txt`` (``5_2_route_eco_retry_nets.txt``
for the first round). The make rule then runs the round again in a new
session, at most four in all. Each session takes the listed nets' wires
off before it routes, so each attempt starts from the database as the
first did, and no router state is carried from a stopped attempt. A
second stop on a net that is already listed ends the stage with an error.
The repair before routing is the same in every session, since the
sessions run the same script on the same input with the same thread
count. The second round was started with it on core_eco_11's result, by
the rule's recipe run outside make (so that the first round is not built
again for the changed script; its log has no DRT-1231, so the change does
not touch its path), as core_eco2_7. Its first session stopped as before, at about 20% of
the first iteration, and listed the net::

    ECO: u_fwd_tx.g_entry\[35\].entry_data\[3\]$_DFF_P_/SE has no access point; net16545 will lose its wire in the next session
    ECO session 1 stopped on DRT-1231; running again
    ECO: net16545 loses its wire (named by DRT-1231 in an earlier session)

The second session, from the database as the first had it and with
that net's wire off, read 0 violations at 10% of its first iteration, 10
at 20%, 735 at 30% and 750 at 40%, and stopped there on DRT-1231 at
``u_fwd_tx.g_entry[43].entry_data[7]$_DFF_P_/SE`` (net16394), as the
second attempt of core_eco2_5 had. So the violations of the stalled
attempt arise afresh between 20% and 30% of the first iteration, and are
not only carried from a stopped attempt. The third session, with both
nets' wires off, was routing (1,211 violations at 60% of its first
iteration) when the machine was replaced; the build folder went with it,
so that session's result is not known and none of its logs was kept.

Where the violations lie: the six buffers that the second round puts at
drivers (BUFx6f) stand at (258.4, 28.4), (258.8, 27.5), (258.0, 23.8),
(262.9, 59.7), (217.3, 35.6) and (217.8, 65.3) um in core_eco2_5's
database, three of them within 5 um of one another beside the hold buffer
``hold38801`` at (258.5, 27.3) um, among the hold buffers that the
earlier stages put near the south edge (scratch odb listing). The router
violations of core_eco2_5 cluster there (20 um bins: 86 at x 260 to 280,
y 40 to 60; 85 at x 200 to 220, y 40 to 60; 47 at x 240 to 260, y 20 to
40; 46 at x 200 to 220, y 20 to 40) and at (280, 300) um, near another
group of hold buffers. The earlier runs of this round with thirteen
BUFx12f had stalled the same way around their new buffers
(runs/core_eco2_2.rst).

13 The rebuild from an empty build folder (make_stages_1)
=========================================================

The machine was replaced with an empty build folder, so every stage ran
again from committed files, one ``make`` target after another (tile-final,
tile-views, core-synth, core-floorplan, core-place, core-cts, core-grt,
core-drt, core-eco, core-eco2): the tile and the top's synthesis at
commit a975780, the top's later stages up to detailed routing and the
tile's sign-off at 2a7abef (9f8d124, committed meanwhile, changes none of
their inputs), the ECO rounds at 5e5112c. None of these commits changes an input of the stages
before the first ECO round, and the stages repeat the earlier build to the
last reported digit:

- Tile: tile-final 23 min from empty; ``signoff run`` on it SIGNOFF PASS,
  28 passed, +18.61 ps setup at SS, +5.71 ps hold at FF, 1,490.7 um² of
  cells (tile_signoff_13, tile_signoff_12's figures).
- Top tree stage (core_cts_6): 11,442 and then 9 hold buffers, setup
  +0.16 ps and hold stuck at -50.33 ps, as core_cts_5.
- Global route (core_grt_21, 36 min): -1.32 ps setup and -1.55 ps hold,
  no overflow, as core_grt_20.
- Detailed route (core_route_7, twelve threads): 21,705 violations after
  the first iteration, then 2,498, 1,383, 59, 6, 6, 1 for four iterations
  and 0 after the eleventh, as core_route_6, in 48 min 0 s (core_route_6:
  1 h 39 min 48 s), peak 30.6 GB.

The first ``make core-eco`` on it failed in under a second without a
message: the session loop of commit a4e7b51 counted the DRT-1231 list with
``cat`` on a file not yet written, and the Makefile runs recipes with
``-eo pipefail``, which ended the recipe before the first session.
core_eco2_7 had run the loop outside make, so it was not seen there.
Commit 5e5112c counts the list as empty until it exists.

The first round (core_eco_12, ``make core-eco`` at commit 5e5112c, 45 min)
repeated core_eco_11: 23 buffers at drivers over 300 ps, hold 903
endpoints found and 7 buffers (-5.69 ps, RSZ-0064), 7,873 neighbour nets
taken off, the router at 14,880 violations after its first iteration and 0
after the seventh, and after routing, extracted, setup -197.59 ps (TNS
-3,286.81 ps) and hold -5.26 ps.

14 The second round with its three changes (core_eco2_8)
========================================================

``make core-eco2`` at commit 5e5112c on core_eco_12's result. The round now
splits clock leaves whose flops read over 300 ps (commit 2a7abef), takes
off the wires that cross its new cells on M1 to M3 (2a7abef), and lets its
hold pass take setup (9f8d124). Tool lines of ``logs/5_2_eco2.log``
(extracted parasitics, both corners in one session, ps)::

    before repair                              setup -197.59   hold -5.26
    clock split: 9 flop clock pins of 1 leaf behind 1 buffer
    6 buffers at drivers over 320 ps                 -93.48         -5.26
      (hold38756 572.4 ps, hold38801 478.7, hold38683 473.7,
       hold31963 407.2, hold38488 349.8, place13632 326.9)
    hold, may take setup (37 found, 3 buffers)      -165.16         +3.00
    628 neighbour nets and 122 nets over new cells lose their wires;
      36 new or resized cells, 716 wires taken off, 22 nets given guides
      over their pins

The worst setup endpoint after the drivers pass is
``u_update.skid_data[8]$_DFF_P_/D``, one of the split leaf's flops: its
required time fell from 1,657.26 to 1,566.98 ps, since the clock reaches
it earlier behind the new buffer (core_eco2_5, without the split, read
-41.43 ps after this pass). The hold pass then met hold by taking the same
endpoint to -165.16 ps (TNS -758.85 to -1,706.91 ps), more than the
threshold-voltage ECO has recovered on any layout (about 83 ps,
core_eco2_4 to core_eco_vt_9), so that change was reverted (commit
ebe4241).

The router took the course of core_eco2_7: its first session stopped on
DRT-1231 at ``u_fwd_tx.g_entry[35].entry_data[3]$_DFF_P_/SE`` (net16545)
at about 20% of the first iteration; the second, with that net's wire
off, read 0 violations at 10%, 18 at 20%, 828 at 30% and 850 at 40%, and
stopped on DRT-1231 at ``u_fwd_tx.g_entry[43].entry_data[7]$_DFF_P_/SE``
(net16394). So taking off the wires over the new cells did not change the
router's course. The third session was stopped during pin access, since
the first two had repeated core_eco2_7. The two flops stand at (283.1,
303.8) and (262.1, 270.5) um in core_eco_12's database (scratch odb
listing), far from the six driver buffers (near the south edge, y = 23 to
65 um); net16545 and net16394 are scan-enable nets of 50 and 34 pins
driven by the buffers place16546 and place16395.

A scratch copy of ``flow/core/eco.tcl`` (core_eco2_9) ran the round as
committed at ebe4241 (the leaf split and the wires over new cells, the
hold pass not taking setup), with the two nets of core_eco2_8 listed from
the start, listed the changed cells, wrote the database before routing
and ran two router iterations. Hold: 37 endpoints found, 5 buffers, -3.74
ps left (RSZ-0064), setup -93.48 ps (TNS -761.53 ps). The 38 new or
resized cells are the leaf's buffer, the six driver buffers and 31 HB4xp67
hold cells, most near the south edge (x = 200 to 266 um, y = 21 to 72
um) and six at x = 272 to 308 um, y = 291 to 306 um; the flop of the
first DRT-1231 stop, at (283.07, 303.75) um, has none beside it, the
nearest (hold39048) 2.5 um to its left in its row. The router read 22
violations at 20% of its first iteration, 904 at 30%, 2,401 at 100% and
3,026 after it, and 115 after the second (38 rechecks, 24 shorts, 24 metal
spacings, 18 end-of-line keep-outs, 7 cut spacings, 4 end-of-line
spacings; 54 on M2 and 31 on M3; in 20 um bins 14 at (200, 0), 12 at
(280, 280), 11 at (200, 80) and 11 at (260, 40); 25 of them against the
supply nets). So a session with both nets' wires off from its start falls
from its first iteration's peak, where core_eco2_5's third attempt, in
the session of the two stops, began and ended at 760. ``make core-eco2``
was then run again at ebe4241 (core_eco2_10).

Reverting commit 9f8d124 changed the content of ``flow/core/eco.tcl``, an
input of both rounds, so ``make core-eco2`` ran the first round again
(core_eco_13, 39 min, at commit ebe4241): it repeated core_eco_11 and
core_eco_12 to the last reported digit (router 14,880, 840, 383, 2, 1, 1,
0; after routing -197.59 ps setup, TNS -3,286.81 ps, -5.26 ps hold). The
second round (core_eco2_10) followed it in the same target.

15 The second round as committed (core_eco2_10) and the threshold-voltage ECO (core_eco_vt_10)
==============================================================================================

``make core-eco2`` at commit ebe4241 (the target began at 13:27 with the
first round, core_eco_13, and ended at 15:06). The repair before routing
was core_eco2_9's in each session: the leaf split (9 flop clock pins
behind 1 buffer), 6 buffers at drivers (setup -93.48 ps, TNS -758.85 ps),
hold 37 endpoints found and 5 buffers (-3.74 ps, RSZ-0064), 687 neighbour
nets and 129 nets over new cells losing their wires, 780 wires taken off.
Session 1 stopped on DRT-1231 at ``u_fwd_tx.g_entry[35].entry_data[3]``
(net16545) at about 20% of the first iteration, session 2 at
``g_entry[43].entry_data[7]`` (net16394) after 898 violations at 30% and
919 at 40%, and session 3, with both nets' wires off from its start, ended
its iterations at 3,026, 115, 45, 7, 7 and 0 violations: the round's
router check passed. After routing, extracted (``logs/5_2_eco2.log``,
both corners in one session):

- setup -106.38 ps (TNS -808.79 ps), worst on
  ``u_update.skid_data[8]$_DFF_P_/D``, then ``skid_data[29]`` (-96.75)
  and ``skid_tag[0]`` (-75.26): flops of the split leaf;
- hold -5.26 ps on ``u_weight_path.pair[0].write_address[7]$_DFF_P_/SI``
  and -4.20 ps on ``u_stash.u_slot_macro[2].u_macro/ce_in``;
- slew over 320 ps on one net: ``hold39035/Y`` 368.64 ps, whose load
  ``u_sequencer.bank[1].entry[10].data[8]$_DFF_P_/D`` reads 371.29 ps
  (hold39035 is one of the round's own hold buffers);
- 1,030 flop clock pins over 60 ps at SS (1,040 after the first round).

The threshold-voltage ECO (core_eco_vt_10, in ``make core-final``) swapped
504 cells (33 refused by the hold guard, none taken back), including the
driver of the one net over the slew limit, and its session reads setup
+10.07 ps (TNS 0) and hold -4.20 ps (TNS -4.20 ps); 3.68% of the core's
cells are SLVT.

16 Final stage, views and sign-off of the new layout (core_final_11, core_signoff_13)
=====================================================================================

``make core-final`` (threshold-voltage ECO and final stage, 11 min), ``make
core-views`` and ``make signoff-core`` (alone on the machine), at commit
ebe4241 on core_eco2_10's result. The flow's final report reads setup
+10.07 ps, no slew, capacitance or fanout violator (worst slew slack
+10.77 ps against 320 ps), and hold -7.03 ps at the fast corner from
``u_update.word_tokens[0]`` into ``u_stash.u_slot_macro[2].u_macro``.

The sign-off command's run (core_signoff_13) ends with ``slack`` failing
and ``clocks`` open; every other check it ran passes, ``electrical``,
``ir``, ``drc``, ``lvs``, ``routing``, ``sdc``, ``corners``,
``parasitics``, ``macros``, ``mutants`` and ``gatesim`` among them. The
misses (tool lines of its log)::

    fail setup/func/SS: -0.005294 ns (at least 0), upd_in_data[71] to
         u_update.beat_data[71]$_DFF_P_/D; 15 of 34164 endpoints miss,
         by 0.04487 ns in all
    fail output_hold/func/FF: -0.007239 ns (at least 0),
         u_fwd_tx.link_data[2]$_SDFF_PP0_/QN to fwd_out_data[2]; 37 of 295
         endpoints miss, by 0.1956 ns in all
    fail hold/func/FF: -0.004202 ns (at least 0),
         u_update.word_tokens[0]$_SDFFE_PP0P_/QN to
         u_stash.u_slot_macro[2].u_macro/ce_in; 1 of 34158 endpoints miss
    (output_hold/shift/FF and hold/shift/FF alike)
    fail port_skew/func/SS/clk: 0.15681 ns (at most 0.04445),
         u_update.upd_out_data[35]$_SDFF_PP0_/CLK at 0.7735, mean 0.6167;
         223 of 456 port registers over (TT 0.13723 ns, 222 over;
         FF 0.12747 ns, 221 over)
    fail slew/func/TT: 279.96 ps (at most 60),
         u_update.first_data[81]$_DFF_P_/CLK; 978 of 14736 pins over
         (shift alike)

The five worst setup endpoints at SS are the update port's input
registers (``beat_data[71]``, ``[58]``, ``[51]``, ``[27]``,
``beat_valid``, -5.3 to -4.0 ps), where the flow read at least +10.07 ps:
sign-off budgets each port from the port registers' mean clock arrival at
its corner, and that spread (the port-register skew) is 59 ps wider than
on the layout of commit 7b3f10b (156.8 against 97.6 ps at SS). The output
hold misses come from the same spread. The hold miss into the stash
macro's chip enable is the one that both ECO rounds' hold passes left
(RSZ-0064); the flow read it at -4.20 ps, as sign-off does. No ECO has run
on these findings: a further round would add hold delay on the
``word_tokens`` branch of that enable and move the port registers' clock
arrivals toward their mean, which changes the clock tree that the ECO
stages leave alone.

The run's verdict line: ``SIGNOFF FAIL dfc_core (not signed off): 28
passed; failed: slack, record; open: clocks; not applicable: frozen,
antenna, rebuilt`` (50 min 10 s). ``record`` failed on one figure: cell
area 11,785 um² against the 12,686 um² recorded from the layout of commit
7b3f10b (within 254); ``runs/signoff.csv`` now holds this run's recorded
figures (cell area, setup and hold slack, power 180.29 mW, wire length
1,073,711 um), which no sign-off run has compared yet. Its other figures:
IR drop 1.95% (13.62 mV), 71,511 placed cells, 770,384 vias, 0 router and
0 judged DRC violations, mutants 100% (control 90%). The flat timing and
the project's own checks on the final databases (``make signoff``'s last
two steps) had not run when this record was written.

17 Port paths as sign-off reads them, and hold by slower swaps (core_eco_vt_11 to core_signoff_14)
==================================================================================================

A scratch probe of core_signoff_13's database, loaded one corner a session
as sign-off loads it, with sign-off's parasitics and constraints, repeated
its figures (-5.29 ps setup at SS, -7.24 ps output hold and -4.20 ps hold
at FF) and showed the causes:

- ``upd_in_data[71]`` reaches ``u_update.beat_data[71]`` through an
  HB4xp67 (147.1 ps at SS) and two BUFx2 hold buffers, with +75.5 ps of
  hold at FF. The flow reads the path at +10.07 ps, just over the
  threshold-voltage stage's 10 ps target, so the stage left it alone.
  The constraints take each port budget from one register's clock
  arrival (``at_mean_arrival``). Sign-off times each corner alone and
  takes the register nearest that corner's mean; the flow's two-corner
  session takes one register for both corners. The stage's own
  measurement (``flow/core/port_offsets.tcl``, logs/5_2_vt.log) puts
  sign-off's reference 14.06 ps after the flow's at the slow corner and
  13.34 ps after it at the fast corner.
- ``fwd_out_data[2]`` leaves ``u_fwd_tx.link_data[2]`` (SDFHx1, LVT)
  through an INVx1 and a BUFx2 (LVT) with 430 ps of output setup to
  spare; SRAM slot 2's ``ce_in`` is driven by a BUFx3 (LVT) behind three
  RVT gates from ``u_update.word_tokens[0]`` (SDFHx1, LVT), with 103.6 ps
  of setup to spare. The probe swapped the two flops and the two buffers
  to RVT: +2.73 ps and +7.58 ps of hold.

The stage now selects endpoints by their slack as sign-off reads it (the
offset subtracted from a setup path that starts at an input port, added to
one that ends at an output port, and the other way round for hold), and a
last pass gives each path under the 5 ps hold guard slower versions of its
cells, endpoint first, each kept where the setup slack on the cell's pins
stays at or above the 10 ps target (commit 2e52448).

``make core-vt`` (core_eco_vt_11, 4 min, on core_eco2_10's database):
115 endpoints under the setup target in the first round, 851 swaps in all
(37 refused by the hold guard, none taken back), 170 of them slower swaps
for hold on 132 endpoints under 5 ps, 32 of which stayed between +2.0 and
+4.9 ps. The session reads setup +9.69 ps and hold +2.01 ps with port paths
as sign-off reads them; SLVT 3.93% of the core's cells.

``make core-final`` (8 min, core_final_12) and ``make core-views``, then
``make signoff-core`` beside the project's own checks below (core_signoff_14, 44 min 44 s): ``slack`` passes on
every item, and fails only on its pending row, which nothing under it
fails any more (the row is removed)::

    setup/func/SS         +8.382 ps  upd_in_valid to u_update.u_beat_gate.u_icg/ENA
    setup/func/TT       +117.59 ps   (FF +173.48 ps)
    output_setup/func/SS +12.031 ps  u_update.upd_out_data[16] to upd_out_data[16]
    hold/func/SS          +6.6 ps    u_stash.u_slot_macro[0].u_macro/rd_out[40]
                                     to u_update.assembly_high[40]
    hold/func/FF          +3.545 ps  u_tile_9/chain_out_data[4] to u_tile_12/chain_in_data[4]
    output_hold/func/FF   +2.475 ps  u_fwd_tx.link_data[2] to fwd_out_data[2]
    (shift mode alike for hold; shift setup +4.50 ns)

``record`` passes (setup and hold slack within 17.8 ps of the recorded
-5.29 and -7.24 ps; ``runs/signoff.csv`` now holds +8.382 and +2.475 ps);
cell area 11,785 um² (a swap keeps the footprint), 71,511 cells, power
180.30 mW, IR drop 1.95% (13.6 mV), ``drc``, ``lvs``, ``electrical``,
``mutants`` and ``gatesim`` pass. ``clocks`` stays open with
core_signoff_13's figures: port-register skew 156.8 ps at SS (223 of 456
over), 137.2 ps at TT, 127.4 ps at FF; clock slew at TT 280.0 ps (978 of
14,736 pins). Verdict: ``SIGNOFF FAIL dfc_core (not signed off): 29
passed; failed: slack; open: clocks``.

The project's own checks and reports on core_final_12 (``make signoff``'s
last two steps, run by hand with ``-j 4``, the checks beside the sign-off run and the reports after it; core_reports_7): floorplan
and scan check 234 of 234, outline 414.720 x 345.600 um (1.2000), 20
channels of 6.01 to 10.00 um; SLVT 3.9% and clock gating 97.0%; scan
flush 41 chains, 35,660 of 35,660 flops; reset four-state 8 control
outputs known; each fault run fails as it must. Power at TT (power_loads_5):
standard cells 155.752 mW for the workload, idle 12.6%, half rate 56.9%.
IR drop of both levels (ir_levels_7): 2.378% VDD and 2.039% VSS against 3%.
Clock report (clock_report_5): top registers 487.5 to 861.6 ps at SS (mean
616.7 ps), the tiles' registers 40.7 ps before the top's on average.

Flat timing across the hierarchy (flat_timing_7) fails:

- hold -6.5 ps at FF in both modes (-99.0 ps in all), every miss on a
  path into a tile: ``u_weight_path.group[3].weight[85]`` into
  ``u_tile_13/input_weight[21]``, ``scan_in[14]`` into ``u_tile_0``
  (-6.4 ps), and the chain from ``u_tile_9`` into ``u_tile_12`` (-6.0 ps),
  which is a wire between the two tiles with no cell of the top on it.
  Sign-off, through the tile's timing view, reads the last at +3.55 ps.
  The margin belongs at the tile's inputs, and the tile's layout is left
  as it is in this round;
- setup -13.7 ps at SS in func mode (-34.5 ps, 5 endpoints), on the update
  port's outputs from ``upd_out_data[16]``, which sign-off reads at
  +12.03 ps. The flat session's constraints take the port budgets from the
  mean arrival over the top's and the tiles' registers together, and the
  tiles' registers are clocked 40.7 ps earlier on average, so its port
  paths are not those of sign-off; this was not traced further. The
  credit hold path of review finding R1 reads +26.9 ps.

The sign-off command run again with the slack check's pending row removed
(core_signoff_15, ``make signoff-core``, 45 min 31 s, beside a CI run; the
working tree was that of commit 8a710ed with the pending row and the
recorded figures changed, before that commit's README and document
changes): every figure as in core_signoff_14, and the verdict
``SIGNOFF OPEN dfc_core (not signed off): 30 passed; open: clocks; not
applicable: frozen, antenna, rebuilt``.

After that run, the threshold-voltage stage's two slack readers and two
cell lookups were merged into shared procedures, with no change of
logic. ``make core-vt`` and ``make core-final`` then ran again (core_eco_vt_12,
core_final_13): the same 851 swaps line for line, the same figures in the
stage's log, and a final DEF and netlist identical byte for byte to
core_final_12's; the GDS differs only in its records' date stamps (1,398
bytes, the file's size unchanged). The sign-off figures above therefore
stand for the committed stage.
