==========================
Polegate-DFC Design Review
==========================

1 Result
========

The plan was reviewed against the requirements before any design work, by
working concrete cases through it and recomputing its budgets. Each finding was
shown with a failing case, and the plan carries all fixes. Findings R1 to R8 come
from the first review, S1 and S2 from a second review of the refined plan. No
requirement was eased.

The findings are listed below with the test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A forward wave starts at cycle 0 and the ``fwd_out`` credits run out at
       cycle 20. Queue room was checked only at the last operation, so the tiles
       ran on for about 238 more operations, and even then the stop reached the
       tile inputs five cycles after the credit change instead of three.
     - high
     - A separate hold path: ``credit_empty`` registered in the link controller
       (c+1) and in the spine (c+2) drives the tile register and lane clock-gate
       enables, so the tiles load nothing at c+3. All stages from the issue
       register to the ring freeze on the same edge, and the weight macros read
       their held address again before release.
     - ``backpressure`` run (credits withheld mid-wave, results compared bit
       for bit), during which the SVA assertions in ``dfc_core`` check that the
       tile inputs load nothing three edges after the credit change, Murphi
       pipeline model
   * - R2
     - The last product of a wave enters the ring at t and the next eight issue
       slots are empty, as at the end of each wave and throughout the idle and
       half-rate cases. The ring froze on bubbles, so the reduction additions
       due at t+2, t+4 and t+8 never ran. The next wave's zero injection then
       overwrote the partial sums, or with no next wave no result ever left.
     - high
     - A wave starts only with its whole input stored, so it has no internal
       bubbles, and the drain started by ``last`` has its own enable. The next
       wave enters at t+9 at the earliest, which gives eight idle slots a wave
       and 552 cycles a sample.
     - ``idle``, ``half_rate`` and ``single`` runs, SVA assertion that a
       started reduction completes, Murphi pipeline model
   * - R3
     - Core A lies west of core B. A's forward wave reaches its last operation
       without output room and waits with its ring full. B's backward waves fill
       A's gradient path and B then waits for A's credits. A cannot start a
       backward wave while its forward wave is open, and B takes no forward
       flits, so neither moves.
     - high
     - A wave starts only when its whole input is stored and room for all its
       results is reserved, so a started wave never waits. Receivers move flits
       into the stash or a gradient bank at once, so receive buffers drain
       whatever the lanes do.
     - Murphi link model (this case first, at the smallest buffers),
       ``backpressure`` run
   * - R4
     - ``rst_n`` asserts while the upstream partner holds 16 credits. After
       reset the core grants its depth again, so the partner holds 32 credits
       for 16 entries and overruns the buffer. As a sender the core restarts at
       zero against an empty downstream buffer that returns nothing, and hangs.
       A partner released one cycle later misses the first credit, and partners
       keep stash slots for samples the core dropped.
     - high
     - ``rst_n`` resets a region shared with the link partners, which release
       within 15 cycles of each other. Senders restart at zero credits,
       receivers grant their depth from 16 cycles after release, and every
       sample in flight in the region is dropped.
     - ``reset_clk`` run (mid-traffic, with the neighbour models, credits,
       order and results checked, and an access in the first cycle after
       release)
   * - R5
     - Pass 1 of a backward wave ends at slot T, and slots T+1 to T+8 read no
       transposed macro, so an update write was allowed there. Pass 2 then used
       the new weights and passes 0 and 1 the old ones, depending on the arrival
       cycle, which the model cannot predict.
     - medium
     - A completed word waits until no wave on its copy is open, and the four
       passes count as one wave. A wave uses exactly the words written before
       its first operation, and ``upd_in_ready`` is low while a word waits.
     - ``update`` run (writes throughout waves of both directions, compared
       bit for bit with the model)
   * - R6
     - With push enabled, sample n's pass 3 ends at T while sample n+1's
       gradients wait. Its pass 0 starts at T+9 and overwrites the only gradient
       buffer while the push of n's gradients still waits behind 64 stash
       reads. The engine receives n+1's gradients tagged as n, with no flag.
     - medium
     - Two gradient banks. The push sends a sample's 8 gradient beats first, and
       a bank is freed only after its backward wave and its push.
     - ``update`` run with ``upd_out_ready`` low at random (every pushed beat
       checked against the model), Murphi link model
   * - R7
     - An operation in stage 4 is followed by a bubble. With the stage-4 valid
       flop gated by the incoming valid it keeps its 1, and the operation
       enters the ring twice. A configuration register gated only by its write
       strobe is not clocked during reset and stays unknown.
     - medium
     - Valid flops stop only for the credit hold. The synchronized reset enters
       the enable of every clock gate in front of a resettable flop.
     - four-state reset simulation (no control output unknown after reset),
       ``single``, ``idle`` and ``half_rate`` runs (bubbles between waves)
   * - R8
     - A first synthesis of 26,000 cells a tile makes three lanes nearest to
       370,000 cells. The plan then cut the slice to 48 by 256, against the
       required 64 by 256, and the transposed layout addressed word 287 of a
       256-word macro.
     - medium
     - The slice stays 64 by 256. Three lanes need 4 forward and 6 transposed
       macros (960 cycles a sample), five lanes 4 and 5 (552 cycles). A move
       away from four lanes is derived again and reviewed before the RTL
       changes.
     - cell count record of the first synthesis
   * - S1
     - ``rst_n`` asserts at an arbitrary point of the clock cycle, and the
       reset synchronizer passes the assertion on at once. It reached the
       synchronous logic, the clock-gate enables and the SRAM enables
       asynchronously, so registers could capture it on different edges, a gate
       enable could change just before a clock edge and cut a pulse, and a
       macro access in flight could corrupt a word that must survive reset.
     - high
     - ``rst`` asserts and releases synchronously, through two plain flops after
       the reset synchronizer. The SRAM enables and write enables are gated by
       ``rst``.
     - ``reset_clk`` and ``reset_pclk`` runs; the sign-off crossings check
       of the raw resets (configured for the top, not yet run on its final
       netlist); the four-state reset simulation is planned and not yet
       written
   * - S2
     - A reset of ``clk`` alone during update traffic loses a completed word
       that waits for its copy, or splits a word after its half-0 beat, so that
       the half 1 arrives alone after release. The weights then differ from what
       the engine sent, and nothing told the engine so.
     - medium
     - A specified discard and resend rule. The reset discards the waiting word
       and the held half 0, a lone half 1 is dropped with the beat-order flag,
       and after every ``clk`` reset the engine resends its last completed word
       and any partial word.
     - ``reset_clk`` run with update traffic (a reset between the two beats
       and while a word waits), ``update`` run

The review also recomputed these parts of the plan and found them sound: both
weight layouts, the 16-sample stash, the flit and beat counts, the 552-cycle
count with eight idle slots a wave, the area and outline estimates, the SRAM
clock-to-output within its stage, the M6 track count of the weight corridor, and
the SRAM hold buffers at FF.

Later work that changes the plan gets the same review, and its result is
added below.

2 Lanes per tile
================

The first synthesis pointed to five lanes a tile by the rule of the plan, and a
five-lane organization was derived (Polegate-DFC Specification, section 11.2).
It was reviewed in the same way, by two reviewers working independently, who
also worked their cases through the four-lane plan. Findings that both showed
are merged, and each fix below is written for four lanes, the setting that was
kept.

The findings are listed below with the test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A transposed word completes during pass 0 of a sample. It waits for the
       sample's pass 3 to end, while the rule that no wave is launched on a
       copy with a waiting word holds back pass 1. Neither moves and the core
       deadlocks. The plan also used "wave" both for one backward pass and for
       all four.
     - high
     - A wave is defined once, as a forward wave or one backward pass. A
       waiting word holds back only the launch of a forward wave (forward copy)
       and of pass 0 (transposed copy). Passes 1 to 3 are launched regardless,
       and a waiting transposed word is written after pass 3.
     - ``update`` run with a transposed word completing during pass 0, 1 and
       2, and between passes with a forward wave ready, Murphi link model if
       extended to update words
   * - L2
     - The fifth lane adds about 43,000 tile cells, one more 256x256 macro,
       1,153 top flops and 16 queue entries, while a sample costs 552 cycles at
       four and at five lanes and lane utilization falls from 93% to 74%. The
       added cells serve no function, which the requirements exclude.
     - medium
     - ``LANES_PER_TILE`` stays 4, with twelve macros. The section on lanes
       per tile records the counts, the rule, the five-lane organization and
       the reason for four.
     - runs tile_synth_1 and core_synth_1, ``workload`` run (sample cycles)
   * - L3
     - The SRAM Liberty is typical-only, and the plan took only the 10% derate
       that the sign-off asks for. The kit's own SS to TT ratios for flops and
       clock buffers are 1.41 to 1.47, so the read stage's slack was about
       76 ps too optimistic (622 ps against about 546 ps).
     - medium
     - The top's constraints derate the SRAM cells' delays and their setup
       and hold times by the kit's SS and FF ratios (Polegate-DFC
       Specification, section 9.3). SRAM figures are marked as estimates.
     - the top's constraints, the timing runs at SS and FF and the
       sign-off's timing check
   * - L4
     - ``hold`` and ``op_valid`` enable clock gates at the tile boundary. A
       gate sees the clock 60 to 110 ps ahead of its registers at SS, so with
       the data inputs' budget these enables had that much less time in the
       tile, and the single spine hold register reached all 64 lanes over long
       wires.
     - medium
     - The top's share for ``hold`` and ``op_valid`` is 450 ps against 600 ps
       for data inputs. The hold register (stage c+2) is replicated once per
       tile group in its pair's corridor, with the same stage and three-cycle
       rule.
     - tile timing runs after the clock tree (gate-enable endpoints), flat
       timing across both levels, ``backpressure`` run
   * - L5
     - The plan made the core 1.2:1 and added equal margins, so the die, which
       is the outline, came to about 1.198:1 (483.84 by 403.92 um).
     - low
     - The die is 1.2000:1 on the site grid, with the core width derived from
       the die height and the margins.
     - floorplan check script (die ratio)
   * - L6
     - The IR-drop split was given in millivolts without the corner of the
       analysis. At the timing corner's 0.63 V the same 7 and 14 mV are 1.1%
       and 2.2%, so the shares could be checked against the wrong supply.
     - low
     - The split is 1% in the tile and 2% in the top, in percent of the supply
       of the sign-off's power corner (TT, 0.7 V), with the millivolts derived.
     - the sign-off's IR-drop check at each level
   * - L7
     - Lane 4's weight nets ran about 245 um from the centre strip to the far
       tiles, and the spine corridor's vertical tracks were not counted. Only
       the track count applies to four lanes, where 256 copy-select nets of at
       least 84 um, 256 write-data nets and up to 40 macro controls cross one
       cut of the corridor.
     - low
     - The corridor count is part of the plan: about 552 nets on 848 tracks of
       M3 and M5 (65%), with M7 in reserve.
     - global routing of the top (corridor congestion), core placement run

