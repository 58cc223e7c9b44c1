=============================================
core_place_2: first placement, top paths
=============================================

1 Purpose
=========

This run placed ``dfc_core`` for the first time at 889 ps with the slow and
fast corners, and decided whether the top's RTL can close at placement. It
used a tile abstract written from the tile flow's floorplan (50.9 by 51.0 um,
its real pins) with provisional tile timing, since the tile's views were not
written yet.

2 Command
=========

``make core-place`` with ``CORE_TILE_VIEWS`` pointing at the build-only
abstract. The first attempt (``place_1``, with the 47 um provisional tile and
``PLACE_DENSITY`` 0.60) was stopped after 19 minutes in global placement, when
its routability loop had run 30 rounds without bringing the overflowed bins
below 2.9%. This run set ``PLACE_DENSITY`` to 0.45, since the top's cells fill
about a seventh of the free area.

3 Tool lines
============

Global placement stopped its routability loop after 27 rounds::

    [INFO GPL-0040] Routability iteration: 27
    [INFO GPL-0041] Total routing overflow: 724.3802
    [INFO GPL-0042] Number of overflowed tiles: 14919 (3.42%)
    [INFO GPL-0106] Timing-driven: worst slack -2.5e-09

The placed database (``reports/3_detailed_place.rpt``)::

    tns max -31161.29
    wns max -257.43
    hold violation count 177

A global route of the placed database in a scratch session (M2 to M7, the
flow's layer adjustment of 0.25 and the M7 fabric stripes)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M6             1947670        325283           16.70%             0 /  0 /  0
    M7             1494080        100877            6.75%             0 /  0 /  0
    Total         12358134       1832640           14.83%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1175508 um

4 Diagnosis
===========

Congestion is no concern: the global route has no overflow, so the placer's
congestion estimate, which counts the SRAM pin edges and the link queues'
mux trees as hot, is pessimistic here.

The slow-corner paths were read in a separate OpenSTA session on the placed
database with the functional SDC (scan enable held at 0, ideal clocks,
placement parasitics, no typical-only derate on the SRAMs yet). The weight
word and the hold reach the tiles with margin, so the spine, the corridor and
the tile columns work as planned. Five groups of paths miss, all inside the
top's own logic, listed below worst first.

===  =============================================================  ==========  ======  ==========================================
No.  Path                                                           Slack (ps)  Stages  Cause
===  =============================================================  ==========  ======  ==========================================
1    ``u_update.first_key`` to ``u_transposed[3]`` ``addr_in``      -260        17      update write decision and address mux in the SRAM input cycle
2    ``u_stash.fifo_count`` to ``u_sequencer.issue_operand``        -232        17      operand select (fanout 76) decoded from the stash FIFO count
3    port ``upd_out_ready`` to ``u_update.upd_out_data``            -161        9       ready used without a register behind a 445 ps budget
4    ``u_collector.send_index`` to ``u_collector.bwd_done``          -135        18      send index decoded into the done pulse across the collector
5    ``u_stash.u_slot_macro[2]`` ``rd_out`` to ``u_collector.mask_store``  -48     8       SRAM clock-to-output (316 ps) with mask logic behind it
===  =============================================================  ==========  ======  ==========================================

For comparison, the spine's paths pass:

===========================================================  ==========
Path                                                         Slack (ps)
===========================================================  ==========
``u_weight_path.group[3].weight`` to ``u_tile_14/weight``    +514
``u_sequencer.hold`` to ``u_tile_2/hold``                    +226
===========================================================  ==========

Path 1 in detail: ``first_key`` in ``dfc_update`` forms ``word_valid``
(``word_complete`` compares the beat address with ``first_key``), then
``dfc_weight_path`` forms ``copy_open`` from the issue and address registers,
``word_accept``, the per-macro ``forward_write`` and ``transposed_write``, and
the select of the 2:1 mux between ``word_index`` and ``read_address``, whose
output fans out to the address, enable and write pins of eight macros spread
over the 336 um spine. ``rst_pipe[1]`` reaches the same pins through ``~rst``
(-189 ps). The SRAM's 50 ps setup and the clock uncertainty leave 812 ps.

5 Fix
=====

Timing repair in the flow cannot recover paths of this depth, so the RTL owners
were asked for these changes:

1. ``dfc_update`` and ``dfc_weight_path``: decide an update write one cycle
   ahead and register it next to the spine, so that each macro's write enable,
   enable and address come from flops through one 2:1 mux; use a local copy of
   the reset for the macro enables.
2. ``dfc_stash`` and ``dfc_sequencer``: register the FIFO head (or a one-hot
   select with replicated drivers) so that the operand mux select does not
   decode ``fifo_count`` in the same cycle.
3. ``dfc_update``: register ``upd_out_ready`` on entry (a two-entry skid
   buffer on the push output), as every other input is.
4. ``dfc_collector``: register the decoded last-index compare that makes
   ``fwd_done`` and ``bwd_done``.
5. ``dfc_collector``: register the stash read data before the mask logic.

6 Not checked
=============

Hold is not judged before the clock tree. The tile's timing was provisional in
this run. The SRAMs' 10% typical-only derate is not in the SDC yet, which will
take about 25 ps more from paths 1, 2 and 5.
