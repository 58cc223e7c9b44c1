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
