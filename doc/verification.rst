=========================
Polegate-DFC Verification
=========================

1 Testbench
===========

The core is verified by one self-checking testbench, ``dfc_core_tb``, written
from the specification and not from the RTL. It drives ``dfc_core`` only
through its ports, with models of the four link partners, the update engine and
an APB master around it, and compares every result flit and every pushed beat
bit for bit with its own copy of the numerics. It has eleven runs, selected with
``+test=NAME``. The last line of a run is ``BENCH PASS`` or ``BENCH FAIL``
followed by the number of failures, and each failure is printed where it is
found, with the run, sample, flit and the expected and received values.

The same bench tests the tiles where they stand, since all sixteen tile copies
carry every wave.

1.1 Files
---------

The bench consists of the modules below, one per file in ``tb/``.

==========================  ========  ============================================================
Module                      Copies    Role
==========================  ========  ============================================================
``dfc_core_tb``             1         clocks, resets, runs, scoreboard and weight snapshots
``dfc_tb_pkg``              package   numerics, memory layouts, stimulus values, failure report
``dfc_tb_link_source``      2         ``fwd_in`` sender (west) and ``grad_in`` sender (east)
``dfc_tb_link_sink``        2         ``grad_out`` receiver (west) and ``fwd_out`` receiver (east)
``dfc_tb_update_engine``    1         weight write beats on ``upd_in``, ``upd_out_ready``
``dfc_tb_apb_master``       1         APB3 accesses on ``pclk``
==========================  ========  ============================================================

The reference model ``model/dfc_model.py`` and the case generator
``model/gen_cases.py`` write ``tests/cases/numerics.hex``,
``tests/cases/carry.hex`` and ``tests/cases/rounding.hex``, which the
``numerics`` run reads.

1.2 Clocks
----------

``clk`` takes its period from ``+period_ns`` (0.889 ns by default), with the high
phase rounded down to a whole picosecond. ``pclk`` runs at 5 ns and starts
1.37 ns after time zero, so its edges drift against ``clk`` through every run.
Both periods are applied in every run.

The neighbour models drive their ports from flops on the ``clk`` edge, as a
neighbouring core would. The APB master changes its signals 0.2 ns after a
``pclk`` edge and looks at ``pready`` at the same offset. This keeps the bench
out of the same-edge ordering of a simulator that runs suspended tasks and
flops in different regions.

1.3 Link partners
-----------------

A sender starts from zero credits after its reset, counts one credit for each
pulse, sends only with a credit and fails the run if it ever holds more than 48.
A receiver has 48 entries. It returns its first credit at the 20th ``clk`` edge
that samples its reset released, one pulse a cycle, as a copy of the core does
(Polegate-DFC Specification, section 7.2), and then one for each entry it
drains. It fails the run when a flit arrives without a credit outstanding. A run
can make a receiver withhold credits by not draining.

The east side returns each sample's 64 gradients 24 cycles after the last flit
of its forward result, in forward order. The gradients are random BF16 values
of moderate exponent, and the activations are random with about a fifth zeros
of either sign or subnormals, so the backward mask is exercised.

1.4 Region reset
----------------

A ``clk`` reset is the reset of a wafer region. The bench asserts ``rst_n`` and
the resets of all four partners together, and releases the partners at the
offsets below. Two offsets are 16 cycles, one beyond the specification's 15
(Polegate-DFC Specification, section 7.3): the simulated reset synchronizer resolves at the nominal edge,
where the west receiver's first credit still reaches the core in its first
cycle out of reset. The late resolution, for which the limit is 15, is not
simulated.

=================================  ==============================
Partner                            Release against ``rst_n``
=================================  ==============================
``grad_out`` receiver (west)       16 cycles earlier
``grad_in`` sender (east)          10 cycles earlier
``fwd_in`` sender (west)           15 cycles later
``fwd_out`` receiver (east)        16 cycles later
=================================  ==============================

Every sample in flight is dropped on both sides, and the next sample takes slot
0. From the fifth ``clk`` edge after ``rst_n`` falls until it rises, the bench
requires ``fwd_in_credit``, ``grad_in_credit``, ``upd_in_ready``,
``upd_out_valid``, ``fwd_out_valid`` and ``grad_out_valid`` to be 0. The update
engine resends its last completed word and any partial word after each reset.

2 Reference model
=================

``model/dfc_model.py`` computes the numerics of Polegate-DFC Specification,
section 2, step by step: exact BF16 products in FP32 with overflow to infinity
and underflow to zero, FP32 additions rounded to nearest even with results below
2^-126 flushed, canonical NaN, four interleaved partial sums each started from
+0 and reduced as ((s0+s1)+(s2+s3)), BF16 rounding to nearest even, the forward
ReLU and the backward stash mask. It adds exactly, with Python integers scaled by
2^-149, and rounds once. ``forward`` and ``backward`` give the 64 results and the
256 input gradients of a sample for a given W, and ``forward_word`` and
``transposed_word`` give the macro words of section 5.2.

The bench's package implements the same rules in SystemVerilog, but aligns the
smaller addend by at most 40 places instead of adding exactly. The two are
compared through the ``numerics`` run, which checks every result against both.

``make model-test`` checks the model against 43 values worked out by hand,
among them ties in both roundings, the product exponent that only reaches range
after normalization, overflow of the largest finite value by half an ulp, flushes
of either sign, and a sum whose result depends on the interleaving. It also
runs one sample through an identity slice, whose 320 results are known.

``model/gen_cases.py`` builds one W and eight samples around these corners and
writes their inputs and the model's results to ``numerics.hex``. It counts each
corner as the model meets it, and it writes no file unless every class in the
table below occurs.

=======================  ==============================================================
Class                    Example in the vectors
=======================  ==============================================================
signed zeros             products of -0, partial sums of -0 products only, a -0 result
subnormal inputs         subnormal activations, weights and gradients, masked outputs
infinities and NaN       inf * 0, inf - inf in one partial sum, NaN with payload and sign
overflow                 products above 2^128, 2^127 + 2^127, overflow in the reduction,
                         BF16 rounding to infinity
underflow                products below 2^-126, sums of normals below 2^-126
cancellation             exactly opposite partial sums
ties                     FP32 and BF16 ties rounded both ways
ReLU                     negative results, -0, NaN passing
=======================  ==============================================================

The second file, ``carry.hex``, holds five samples on a slice of ones, so that
every lane adds the activations themselves and all 64 lanes see the same
additions. Each partial sum carries eight chains of a few products. A chain
builds a value, adds one product that rounds it up, and then subtracts the
rounded sum piece by piece, so the correct partial sum returns to +0 and an
error in the rounding reaches the output unchanged. The chains run from large
to small exponents, so a later chain never hides an earlier error. Each run of
ones comes twice, once with random bits above it and once as the only zero in a
fraction of ones, because the incrementers share carry terms between spans and
a shared term shows only when the bits around it are ones. The samples run
with ReLU disabled. The generator classifies every addition of the wave
from the exact sum, and it writes neither file unless each class below occurs.

============================  =========================================================
Class                         Addition
============================  =========================================================
carry, sum one place up       carry out of the significands, kept fraction ending in
                              1 to 22 ones, rounded up (23 ones cannot occur with an
                              8-bit product)
carry, sum in place           kept fraction ending in 1 to 23 ones, rounded up
carry, sum one place down     a partial sum two or more places below a power of two
                              subtracted from it, kept fraction ending in 1 to 23
                              ones, rounded up by a tie
tie kept, sum one place up    carry out, exact tie with an even fraction
exponent field 8              a partial sum near 2^-119 entering the next addition
============================  =========================================================

The third file, ``rounding.hex``, holds four samples for the rounding
decisions themselves. Its W has ones for the inputs 0 to 223 in every lane.
There each partial sum carries up to seven chains as in ``carry.hex``, but the
product of a chain is drawn so that its addition makes a given decision, and
the generator asks for each decision of the table below in turn, so each
comes three times or more. Lanes 0 to 31 have zeros for the inputs 224 to
255, so their correct result is +0 and a wrong decision in any chain reaches
their outputs. Lanes 32 to 63 add the same chains and then a pattern of their
own from the inputs 224 to 255, which hold powers of two: an FP32 value whose
BF16 rounding is one decision of the second table below. Each sample scales
the patterns by a power of two of its own, between 2^-60 and 2^60. The samples
run with ReLU disabled. The generator names each addition of the chains and
each lane result from the exact values, and it writes no file unless every
class occurs.

============================  =========================================================
Class                         Decision
============================  =========================================================
FP32, every place             for a sum one place up, in place from an addition, in
                              place from a subtraction, and one place down: each of the
                              eight values of the kept last bit, the round bit and the
                              sticky bit (the OR of the bits below the round bit)
FP32, sticky bits alone       round bit set and last bit clear, with the dropped bits
                              below the round bit only one place below the larger
                              operand's last place, only two places below, or only
                              three and more places below: each that the place allows
                              (one place up: all three; in place: the last two; one
                              place down has only the last, which the table above
                              holds)
BF16, every decision          each of the eight values of bit 16, bit 15 and the OR of
                              bits 14 to 0
BF16, sticky bits alone       bit 15 set, bit 16 clear, and exactly one of bits 14 to 0
                              set, for each of the fifteen
BF16, carry and sign          a fraction of ones rounded up into the exponent, and
                              negative results rounded up in magnitude
============================  =========================================================

The classes are defined on the exact sum and its places, not on the adder's
internal bits. No class asks for the alignment's sticky OR with each of its 24
input bits set alone; which of those cases can decide a rounding has not been
worked out.

3 Scoreboard rules
==================

3.1 Results
-----------

Each ``fwd_out`` vector must carry 32 flits and each ``grad_out`` vector 128, in
the order in which the samples went forward, with the expected slot in bits 3:0
of the tag, the first flag on flit 0 only and the last flag on the last flit
only. Every value must equal the model bit for bit. A flit with no sample
outstanding fails the run.

3.2 Weight snapshots
--------------------

Every word completed on ``upd_in`` is logged with its copy and cycle. A wave
must match the weights of its copy after some prefix of that copy's log. The
prefix must be at least the words completed by the edge that sent the sample's
last input flit, and at most the words completed before its first result flit.
Between waves of one copy the prefix never goes back. The bench takes the
shortest prefix that matches. When none does, it prints the prefixes nearby that
would match, the cycles of the words around the range and the first outputs that
differ.

3.3 Push
--------

With pushing enabled, every beat taken on ``upd_out`` is checked in order: for
each sample, gradient beats 0 to 7 carrying dy[8b .. 8b+7], then activation beats
0 to 31 carrying x[8b .. 8b+7], with the tag {kind, slot, beat}. No sample may be
pushed before its gradients were sent. With pushing disabled, ``upd_out_valid``
must stay 0.

3.4 End of a run
----------------

At the end of every run each sample sent since the last reset must have its
forward and backward results (and its push, when enabled). Except in the ``apb``
run, which checks them on its own, the registers must then read as follows:
``STATUS`` idle with the credits that the receivers have granted and not yet
received flits for, ``FWD_DONE`` and ``BWD_DONE`` equal to the samples since the
last reset, ``UPD_WORDS`` equal to the words completed since the last reset, and
``ERROR`` 0. A run that makes no progress for 20,000 cycles
fails, a watchdog ends every run after 100 us, and a run stops at its 20th
failure.

4 Runs
======

The runs are listed below with the review findings they cover
(Polegate-DFC Design Review). A run passes when its last line is ``BENCH PASS``.

.. list-table::
   :header-rows: 1
   :widths: 13 47 10 30

   * - Run
     - Stimulus and checks
     - Finding
     - Pass criterion
   * - ``workload``
     - 24 samples offered at full rate, gradients returned at once. Prints
       ``FIGURE sample_cycles``, the mean spacing of the backward results of
       samples 4 to 19, and the window of that part for power.
     - R3
     - all results exact, at most 600 cycles a sample
   * - ``idle``
     - Weights loaded, 3,000 cycles with clocks running and no flits. Prints
       the window for power.
     - R2
     - no flit or push, ``STATUS`` idle with 48 credits each way, counters 0
   * - ``half_rate``
     - 8 samples, one every 1,104 cycles. Prints the window for power.
     - R2
     - every result delivered and exact
   * - ``single``
     - One sample forward and back.
     - R2
     - both results exact, ``FWD_DONE`` and ``BWD_DONE`` read 1
   * - ``backpressure``
     - 12 samples, one every 552 cycles, so that forward and backward waves
       alternate through the run. The two receivers withhold credits in turn,
       each until its 48 entries are full and then for 100 to 500 cycles more,
       so credits run out in mid-wave on ``fwd_out`` and ``grad_out``.
       ``STATUS`` is read while ``fwd_out`` is withheld. The three-cycle hold
       itself is checked by the assertion in the RTL.
     - R1, R3
     - all results exact, ``HOLD_CYCLES`` above 0, one ``STATUS`` read showing
       the hold with a wave open and no ``fwd_out`` credit
   * - ``update``
     - 10 samples at full rate while random weight words of both copies arrive
       every 10 to 70 cycles, pushing enabled and ``upd_out_ready`` high 60% of
       the time, and low for 400 to 800 cycles now and then so that finished
       samples queue up with both gradient banks busy. The senders leave a fifth
       and the update engine nearly a third of their cycles idle, so vectors and
       words arrive with gaps.
     - R5, R6
     - every wave matches a weight prefix as in section 3.2, every pushed beat
       exact
   * - ``numerics``
     - The eight samples of ``tests/cases/numerics.hex`` on its W, the last four
       with ReLU disabled, then the five samples of ``tests/cases/carry.hex``
       on a slice of ones and the four of ``tests/cases/rounding.hex``, each
       with ReLU disabled.
     - none
     - every result equal to the bench's numerics and to the file
   * - ``reset_clk``
     - A region reset while a completed word waits behind an open wave, with
       a beat held on ``upd_in`` and an APB read during the reset, and junk
       flits from the senders until two cycles after ``rst_n`` rises (``rst`` is
       still asserted inside the core then). An APB read from the first
       ``pclk`` cycle after release, and the west receiver's first credit in the
       first cycle after ``rst`` ends. 4 samples, then a second region reset
       between the two beats of a word, and 3 more samples.
     - R4, S2
     - ports quiet in reset, APB read in reset ends with ``pslverr`` and 0, the
       read after release completes (either answer), all later results exact,
       ``STATUS`` shows 48 credits each way at the end, ``ERROR`` 0
   * - ``reset_pclk``
     - ``presetn`` asserted in the middle of an APB access while 6 samples run,
       then an APB read whose setup phase is the first ``pclk`` cycle after
       release.
     - none
     - the cut access does not complete, the next one returns the ID without
       error, all results exact
   * - ``apb``
     - Reset values, ``CTRL`` write and read back with reserved bits,
       back-to-back accesses, writes to read-only registers, unmapped and unaligned addresses, a forward and a
       gradient vector under the wrong slot, a lone second half and a replaced
       first half on ``upd_in``, a gradient overrun with both banks held and a
       forward overrun with all 16 slots held, each ``ERROR`` bit cleared by
       itself, then a region reset and one clean sample.
     - none
     - every register value as in Polegate-DFC Interface, section 4, and the
       Polegate-DFC Registers document
   * - ``stress``
     - 4 samples with pushing enabled and ``upd_out_ready`` held low, so both
       gradient banks stay busy and the next two gradient vectors fill the
       48-entry ``grad_in`` buffer, held full for 200 cycles and then
       released. Six times, a transposed word that completes while one
       sample's backward wave runs and before the next sample's gradient
       vector is complete. Four region resets while a forward result leaves
       the collector, 0 to 39 cycles after its first flit, and one in a
       backward wave, each followed by clean samples.
     - R4, R5, R6
     - ``grad_in`` sender out of credits with flits waiting, ``STATUS``
       showing both banks in use, every result and pushed beat exact, the
       waiting word used by the next backward wave

4.1 Mutants
-----------

The mutant draws of the top level and of the tile left the survivors below,
each of which got a better test or is shown to be unreachable from the ports.
The rounding incrementers are mutated in one lane, so their test runs the same
additions in every lane. The last two rows are one-line faults outside those
draws; the ``numerics`` run fails on each (run record bench_rounding_1).

.. list-table::
   :header-rows: 1
   :widths: 38 20 42

   * - Mutant
     - Run
     - Test or reason
   * - ``dfc_prefix_add`` propagate term stuck at 1 or inverted, in the
       three rounding incrementers of ``dfc_fp32_add``
     - ``numerics``
     - ``carry.hex``, every run of trailing ones in each of the three placements
       of the sum
   * - ``dfc_fp32_add`` guard bit stuck at 1 in the rounding of a sum one place
       up
     - ``numerics``
     - ``carry.hex``, an exact tie on an even fraction after a carry out
   * - ``dfc_fp32_add`` exponent bit 3 lost from the hidden bit of operand A
     - ``numerics``
     - ``carry.hex``, partial sums of exponent field 8 added to further
       products
   * - ``dfc_sequencer`` pass 0 launched while a transposed word waits
     - ``stress``
     - the transposed word completed before the next gradient vector
   * - ``dfc_link_rx`` clock gate of ``grad_in`` entry 38 inverted
     - ``stress``
     - the ``grad_in`` buffer filled to 48 entries and drained
   * - ``dfc_apb`` pending state of the handshake never entered
     - none
     - Unreachable at the specified clocks. A new setup phase is registered two
       ``pclk`` edges after the answer at the earliest, and the acknowledge has
       fallen by then, through two ``clk`` edges and two ``pclk`` edges of
       synchronization. The state is reached only with ``pclk`` faster than
       about 1.2 ns.
   * - ``dfc_tile`` reset value of ``input_valid``, ``dfc_lane`` reset value
       of ``product_valid`` and reset of ``ring_valid``
     - none
     - Not visible at the ports. All three reload from reset flops within
       three cycles of a reset. A stray product that enters a ring after reset is
       discarded by the zero injection of the next wave's first four
       products, and no wave can start sooner than the credit delay and 128
       flits after reset. The ``stress`` run still resets the core while
       results leave the lanes.
   * - ``dfc_tile`` reset value of ``chain_active``
     - none
     - Not visible at the ports. The flag only clocks the top stage of the
       result chain, which then loads the empty ``chain_in``, and it falls
       on the first edge after reset.
   * - ``dfc_collector`` send enabled without a wave descriptor
     - none
     - Not visible at the ports. The result buffer and the descriptor count
       clear together in reset, and results reach the collector only for a
       launched wave, so a present entry always has its descriptor.
   * - ``dfc_fp32_add`` rounding of a sum one place down with the AND after
       the round bit turned into an OR, so that a set last or sticky bit
       rounds up alone
     - ``numerics``
     - ``rounding.hex``, sums one place down with the round bit clear and the
       last or the sticky bit set; lanes 0 to 31 of its first sample then
       read 0xAB00 where +0 is due
   * - ``dfc_lane`` BF16 rounding with bit 0 left out of the sticky OR
     - ``numerics``
     - ``rounding.hex``, bit 15 set, bit 16 clear and bit 0 the only sticky
       bit; in its first sample the lanes of 1 + 2^-8 + 2^-23 and of its
       negative, scaled by that sample's power of two, then read 0x4500 and
       0xC500 where 0x4501 and 0xC501 are due

5 Commands
==========

The targets below are in ``mk/bench.mk``. The bench is built in
``build/bench`` with Verilator (``--binary --timing``), with unknown values
replaced by random ones (``--x-assign unique --x-initial unique``).

====================  ===========================================================
Command               Action
====================  ===========================================================
``make bench``        builds the bench with the RTL and runs every run
``make cases``        writes the three case files in ``tests/cases`` again from the model
``make model-test``   checks the model against the hand-worked values
====================  ===========================================================

For a local build the kit cells are taken from ``tb/kit``, which holds plain
behavioural models of the clock gate and the two memories. The kit's own
fakeram model ORs a write into the old word, and its clock gate is written with
a primitive latch that Verilator does not read. The sign-off bench takes its
models of kit cells from the kit instead.

6 Checks on the netlists and layouts
====================================

The sign-off command checks the bench on the final netlists, equivalence,
crossings, timing, layout, DRC and LVS at each level. The checks below cover
what it does not measure. Each is a make target that fails when its check
fails or cannot run, and each has a deliberate fault in ``tests/faults`` that
it is seen to fail on.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Target
     - Check
     - Fault
   * - ``scan-flush``
     - Verilator on the final netlists with cell models from the kit's
       Liberty, in shift mode. A pattern is flushed through every chain, and
       each chain's length and inversion are measured. Every chain must pass
       the pattern, hold at most 2,000 flops, and the lengths must add up to
       the number of scan flops. ``pclk`` runs half a period after ``clk``,
       so a chain that crossed between the clocks would lose a stage.
     - ``scan_broken_chain``: one chain cut
   * - ``reset-four-state``
     - Icarus on the final netlists, every flop unknown at the start, the
       resets held and released, ``scan_en`` and ``test_mode`` at 0. Every
       control output (``*_credit``, ``*_valid``, ``upd_in_ready``,
       ``apb_pready``, ``apb_pslverr``, the tile's ``chain_out_valid``) must
       be 0 or 1 in every cycle after reset.
     - ``unreset_flop``: the reset of a flop behind a control output removed
   * - ``power-activity``
     - the bench's workload, idle and half-rate runs on the top's gate
       netlist, writing SAIF for the measurement window that each run names
       in its ``FIGURE`` lines
     - (input of ``power-loads``)
   * - ``power-loads``
     - standard-cell power at TT of the three loads in OpenSTA on the flat
       hierarchy with extracted parasitics, the SRAMs left out; idle at most
       15% and half rate at most 60% of the workload, with at least 95% of
       the pins annotated
     - idle activity equal to the workload's
   * - ``flat-timing``
     - both modes at SS and FF in OpenSTA across the hierarchy, with each
       tile's netlist and parasitics, including the credit hold paths into
       the tiles' clock-gate enables (Polegate-DFC Design Review, R1)
     - a tile parasitics file missing a tenth of its nets
   * - ``clock-report``
     - insertion and skew of the top's clock trees at SS, TT and FF, with each
       tile's own insertion from its Liberty view
     - a tile view without its clock tree delay
   * - ``ir-levels``
     - the static IR drop of the tile and the top added on each rail, at most
       3% of the supply
     - a top drop raised to 2.8%
   * - ``core-check-final``, ``mix-core-final`` and the tile's twins
     - floorplan, scan, layer and channel check and the clock-gating and SLVT
       shares on the final databases
     - ``tile_pin_side``, ``core_tile_channel``, ``bypass_clock_gates``

``make signoff`` runs them after the sign-off of both levels. Their figures
are in ``runs/``.

7 Run time
==========

The eleven runs take about 14 s together in Verilator 5.046 on one thread,
against the specification's 40 s, after a build of under a minute on eight
threads. The times below are from one ``make bench`` on an otherwise idle
machine (run record bench_rounding_1); an earlier run on a machine shared with
two mutant checks took about 28 s in all.

================  ==========  ==========
Run               ``clk``     Wall time
                  cycles
================  ==========  ==========
``workload``      21,948      1.8 s
``idle``          11,622      0.7 s
``half_rate``     17,342      1.2 s
``single``        9,473       0.6 s
``backpressure``  18,697      1.3 s
``update``        15,547      1.1 s
``numerics``      35,086      2.4 s
``reset_clk``     14,709      1.0 s
``reset_pclk``    12,083      0.8 s
``apb``           17,398      1.1 s
``stress``        27,460      2.1 s
================  ==========  ==========
