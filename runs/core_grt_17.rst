=====================================================================
core_grt_17, core_grt_18: port registers on late leaves (tree stage)
=====================================================================

1 Runs
======

Before the trials, two scratch probes read the final database of
make_signoff_4 (core_final_9, with the flow's extracted parasitics) and
sign-off's own clock arrivals of core_signoff_11 (the ``sink`` rows of its
timing tables, read as they stand; no sign-off check was run or changed).

Then two trials of the tree stage and the global-route stage, in a scratch
checkout of commit 09e67c3 with one change to ``flow/core/post_cts.tcl``
(a port-register tap step, section 3), from the placed top of
make_signoff_3 (its ``3_place.odb`` with its stamps). Neither change is
committed; the trials were run to judge the step at global route.

2 Finding
=========

Port registers here are the registers on timing paths from the link and
update input ports or to their output ports (447 by the probe, of which
442 are flops and 5 clock gates; sign-off counts 456 and reports only the
worst). With sign-off's own clock arrivals at SS and its mean of 619.0 ps,
the window of 44.45 ps either side holds all but 42 of the 442 flops::

    36 update beat registers (u_update.beat_data, beat_addr), behind the
       beat clock gate: 567.3 to 574.5 ps, 0.1 to 7.2 ps early
     6 link control registers on ungated leaves of the register tree:
       u_fwd_tx.link_valid      716.6 ps (+97.6)  east edge, behind a split leaf
       u_grad_rx.link_credit    692.0 ps (+73.0)  east edge
       u_grad_rx.in_valid       690.8 ps (+71.8)  east edge
       u_fwd_tx.credit_in       682.0 ps (+63.0)  east edge
       u_fwd_rx.link_credit     675.3 ps (+56.3)  west edge, behind a split leaf
       u_fwd_rx.in_valid        670.3 ps (+51.3)  west edge

Sign-off counted 44 of 456; it counts 14 registers that the probe does
not, and which two more it finds over is not known here. At TT and FF only the six
link control registers stand out (sign-off: 4 and 3 over). The gated port
registers cluster near the mean; the ungated register tree reaches the
die's east and west edges 50 to 100 ps later. The five port clock gates are
80 to 170 ps earlier than the mean (probe), since each sits at the root of
its gated tree; sign-off's worst figure (97.6 ps, the latest register)
shows that it does not count them.

A probe listed the buffer-driven clock nets within 60 um of each of the
six registers with their drivers' arrival at SS (flow parasitics). For
``u_fwd_tx.link_valid`` and the two ``u_grad_rx`` registers, every net
within 20 um is a leaf of a gated tree (the link queue's entries) or the
register tree's own late leaf; whether the split leaves near
``u_fwd_tx.credit_in`` (about 10 um away, 630 to 647 ps) are gated was
not read. A post-route fix would have to tap the register tree higher up,
which reroutes a trunk net; the tree stage is the place for it.

3 The step
==========

After the split of wide leaves, the step finds the port registers of the
clock (paths from and to the ports named by ``PORT_TAP_PORTS``), their
mean arrival at the slow corner with placement parasitics, and each group
of late ones (more than ``PORT_TAP_LATE`` ps after the mean) on one
ungated leaf. Each group gets a BUFx12f at its centre, driven in turn from
each ancestor net of its leaf; the ancestor whose trial arrival comes
closest to the mean is kept. A leaf left without loads loses its buffer.

4 Figures
=========

core_grt_17 (``PORT_TAP_LATE = 20``, stage settings as committed):

- the step found 447 port registers, mean 679.1 ps (placement
  parasitics); 6 taps were made, for the six link control registers
  above, each from the register tree's second or third level; the split
  leaf of ``u_fwd_tx.link_valid`` lost its only load and its buffer. The
  gated late registers (update output registers, 713 to 727 ps) were left.
- tree stage after repair: setup -20.32 ps, TNS -33.51 ps, hold +10.00 ps
  (core_grt_14: -20.32, -44.19, +5.44).
- global route: its first hold pass, with placement parasitics and a
  margin of 25 ps, found 10,579 endpoints under the margin and inserted
  7,319 hold buffers; setup fell to -1,195.9 ps. The run was stopped.

In core_grt_14 the same pass had found 10,597 endpoints, but stopped
making progress at ``u_grad_rx.in_valid/D`` (3.6 ps, an input-port path)
and ended with 136 buffers; the next pass, with global-route parasitics,
found 560 endpoints under its 20 ps margin and ended at +19.4 ps. The committed flow
therefore depends on that stuck endpoint: with the link control register
clocked earlier, the pass ran to its end. The placement estimate reads
hold far worse than the global-route parasitics here.

core_grt_18: the same tree-stage database, with the first hold pass's
margin at -200 ps (``CORE_GRT_PRE_HOLD_MARGIN``), so that it inserts
nothing; three threads in the global-route stage (eight in the flow),
since an ECO ran beside it:

- after global routing: setup -267.74 ps, hold -85.64 ps (core_grt_14:
  -329.60, -70.45); after the electrical repair -212.09 / -85.64.
- the hold pass with global-route parasitics (margin 20 ps) found 7,747
  endpoints under its margin, against 560 in core_grt_14 after that
  stage's first pass; after 6,150 steps it had 751 buffers in and stood at
  -31.6 ps on ``u_stash.tail_word[9]/SI``. The run was stopped there, to
  leave the machine's memory to the top's sign-off run.

5 Result
========

The taps bring the six link control registers to the register tree's
mean at the tree stage with no loss of setup there. At global route the
stage's hold passes behave differently from core_grt_14's on the same
placement, with thousands more endpoints under their margins; why the
first pass's progress in core_grt_14 differed so much is not known. The
step is not in the flow; it needs the global-route stage's hold passes
settled first (their margins of 25 and 20 ps against sign-off's +4 ps at
the end of the chain), and a full chain to sign-off to judge the port skew
on the routed top.

The trials' change to ``flow/core/post_cts.tcl`` is kept as
``runs/core_grt_17_post_cts.patch`` (against commit 09e67c3), run with
``PORT_TAP_LATE=20 PORT_TAP_CLOCK=clk`` and ``PORT_TAP_PORTS='fwd_in_*
fwd_out_* grad_in_* grad_out_* upd_in_* upd_out_*'`` in the environment.
