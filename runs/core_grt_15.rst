==============================================================================
core_grt_15, core_grt_16: clock leaves whose buffer stands far from its flops
==============================================================================

1 Run(s)
========

Two trials of the tree stage and the global-route stage, each in a scratch
checkout of commit bb18b18 with one change to ``flow/core/post_cts.tcl``,
starting from the placed top of make_signoff_3 (its ``3_place.odb``, copied
with its stamps, so that synthesis, floorplan and placement were not run
again) and the tile views of the same run. Neither change is committed; the
trials were run to judge the change at global route. Two earlier trials in
the same checkout were stopped (section 4).

Before the trials, two scratch probes read make_signoff_3's own global-route
database (core_grt_14, the repeat of core_grt_13): one routed it globally
again in its session and read each flop clock pin's slew at the slow corner
with global-route parasitics; the other read each clock net's driver and
flop pins from the database.

2 Finding
=========

The probe of core_grt_14 (slow corner, global-route parasitics)::

    flop clock pins 14736, over 50 ps 1315, over 60 ps 1131
    leaves 2211
    leaf driven by clkbuf_4_6__f_u_update.skid_clk (BUFx24): 9 flops in a
      9.7 x 3.5 um box, 290.5 ps; the buffer stands 78.0 um outside the box
    leaf driven by clkbuf_4_14_0_u_update.first_clk: 12 flops in a
      2.6 x 4.6 um box, 247.8 ps; the buffer stands 80.5 um outside
    leaves whose driver stands more than 10 um outside its flops' box: 208
      (more than 20 um: 177)

The worst leaves of the link queue's entries, the update engine and the
collector are compact, but their buffer stands 80 to 90 um from their flops,
where the tree builder put the branch point of its tree over the whole gated
net (for ``u_update.skid_clk``: the leaf buffer at (257.9, 53.6), its parent
at (257.9, 37.4), the flops at x 208 to 218 um, y 12 to 15.5 um). The leaf's
wire then carries the long run: 80 um of M4 to M7 at about 20 ohm/um with
its flops' load gives the 250 to 300 ps seen. The tree stage's split of wide
leaves (span over 45 um) does not see these leaves, since their flops lie
close together. The tree builder's clustering options
(``-sink_clustering_size``, ``-sink_clustering_max_diameter``) did not change
the gated nets either (section 4).

3 Figures
=========

Change in each trial, after the split of wide leaves is decided:

- core_grt_15: the flops of each leaf whose driver stands more than 10 um
  outside their box go behind a new BUFx12f at their centre (the stage's
  existing split, one group per leaf): 209 leaves, 1,133 split buffers in
  all against 881.
- core_grt_16: the leaf's own buffer is moved to the centre of its loads
  (209 buffers moved; a leaf driven by a clock gate would be split, none
  was), and legalized by the stage's placement.

=========================== ============ ============ ============
figure                      core_grt_14  core_grt_15  core_grt_16
=========================== ============ ============ ============
tree stage setup WNS (ps)   -20.32       -20.04       -19.54
tree stage setup TNS (ps)   -44.19       -34.21       -29.31
tree stage hold WNS (ps)    +5.44        +10.00       +10.00
global route setup WNS (ps) -11.89       -66.95       -48.21
global route setup TNS (ps) -41.80       -648.56      -367.06
global route hold WNS (ps)  +20.03       +15.67       +20.02
overflow                    0            0            0
design area (um2)           79,314       79,386       79,309
flop clock pins over 60 ps  1,131        10           28
flop clock pins over 50 ps  1,315        97           126
stage time, global route    34 min 46 s  39 min 10 s  43 min 14 s
=========================== ============ ============ ============

The clock-pin figures are the probe's (slow corner, global-route
parasitics, the design routed globally again in the probe's session); the
limit that sign-off applies is 60 ps at the typical corner, where
core_signoff_10 counted 963 pins over on the routed top.

In core_grt_15 the setup miss that the stage could not repair is on the
write data of the SRAMs (``u_weight_path.u_forward[2].u_macro/wd_in``),
launched from update-engine registers whose leaves gained a buffer and so a
later clock. The leaves that stay over 50 ps in both trials are the
sequencer banks' entry leaves and some link-queue entry leaves, 30 to 45 um
wide, which neither rule touches; in core_grt_16 also a few moved buffers
that legalization left away from their flops (worst
``clknet_4_4__leaf_u_update.skid_clk``, 203 ps).

4 Stopped trials
================

- Clustering options (``CTS_CLUSTER_SIZE = 8``, ``CTS_CLUSTER_DIAMETER = 20``):
  stopped in the tree stage. The tree builder applied them to its register
  clusters, but every one of the 386 gated nets kept the stop criterion of
  15 sinks a leaf, so the leaves at issue did not change.
- Leaves split above 20 um into groups of 15 um (``LEAF_SPLIT_SPAN = 20``,
  ``LEAF_SPLIT_EXTENT = 15``): 1,066 leaves behind 3,670 buffers; stopped in
  the global-route stage once the probe above had found the cause, with
  setup at -252.6 ps after its second hold pass.

5 Port registers (scratch probe, placement parasitics)
======================================================

A probe of core_grt_14 at the slow corner with placement parasitics took the
registers and clock gates on timing paths from the link and update ports
(447; sign-off counts 456): mean clock arrival 679.7 ps, 131 more than
44.45 ps from it. The latest are the links' control registers near the west
and east edges (``u_fwd_tx.link_valid`` 819.3 ps, ``u_grad_rx.link_credit``
789.4, ``u_grad_rx.in_valid`` 788.1, ``u_fwd_tx.credit_in`` 778.2,
``u_fwd_rx.link_credit`` 749.3, ``u_fwd_rx.in_valid`` 746.6), then the update
output registers (725 to 729 ps); the earliest are the input clock gates
(``u_update.u_beat_gate`` 493.2 ps, ``u_skid_gate`` 568.2,
``u_output_gate`` 569.1, ``u_fwd_rx.u_in_gate`` 574.7,
``u_grad_rx.u_in_gate`` 602.1). Placement parasitics read the spread wider
than sign-off's routed figure (97.6 ps, 44 registers over, core_signoff_10).

6 Result
========

The clock-slew miss of the top comes from leaf buffers placed far from
their flops. Either rule clears nearly all of it at global route (10 or 28
flop clock pins over 60 ps at the slow corner, against 1,131), but costs
setup at global route (-66.95 or -48.21 ps against -11.89) on paths that
the later stages would have to win back. Neither has been routed or signed
off, and neither is in the flow. Not done: a trial that also balances the
moved or split leaves against the rest of the tree, and a tree for the port
registers as one group, which the port skew needs.
