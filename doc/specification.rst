==========================
Polegate-DFC Specification
==========================

1 Design
========

Polegate-DFC is the layer-parallel dataflow core of a wafer-scale training
processor, and the wafer carries about 150,000 copies of it. Each copy keeps one
layer's 64-by-256 BF16 weight slice resident in SRAM. It takes a sample's 256
input activations from its upstream (west) neighbour, computes the 64 outputs of
the layer and passes them downstream (east). Later it takes the sample's 64
gradients from the east, computes the 256 input gradients and returns them west.
A neighbouring update engine reads the stored activations and gradients and
rewrites the weights.

The core is a hard macro in ASAP7, built in two levels. Sixteen identical tiles
(``dfc_tile``), hardened once and placed sixteen times, contain four lanes each.
A lane multiplies two BF16 values exactly and accumulates the products in FP32.
The top (``dfc_core``) contains the wave sequencer, the four link controllers,
the update port, the APB registers and all twelve SRAM macros.

The main figures of the core are listed below.

=========================  ==================================================
Item                       Value
=========================  ==================================================
Weight slice               64 outputs by 256 inputs, BF16, held in two copies
Lanes                      64, in 16 tiles of 4 (``LANES_PER_TILE`` = 4)
Core clock                 ``clk``, 1.125 GHz (889 ps) at SS, 0.63 V, 100 C
Register clock             ``pclk``, 200 MHz, asynchronous to ``clk``
SRAM                       8 x fakeram7_256x256 (weights), 4 x fakeram_256x64
                           (stash)
Neighbour links            4 credit links, 32-bit flit and 6-bit tag
Update port                128-bit valid/ready, one port each way
Configuration              APB3, 12-bit address
Samples in flight          at most 16
Cost of one sample         552 clk cycles (the specification's limit is 600)
Cells (first synthesis)    208,532, 16 x 10,438 in the tiles and 41,524 in
                           the top (section 11)
=========================  ==================================================

2 Numerics
==========

The arithmetic is bit-exact. The reference model performs the steps of this
section in the same order, so the testbench compares the outputs bit for bit.

2.1 Products
------------

Each lane multiplies a BF16 operand by a BF16 weight into an FP32 product by
these rules:

* A BF16 input whose exponent field is 0 is zero. It keeps its sign, which enters
  the sign of the product.
* The sign of the product is the exclusive OR of the two input signs.
* The product is NaN when either input is NaN, or when an infinity meets a zero.
  Otherwise it is infinity when either input is infinity, and zero when either
  input is zero.
* In the remaining cases the biased FP32 exponent is ea + eb - 127 and the
  significand is the exact 16-bit product of the two 8-bit significands,
  normalized by at most one shift, which adds one to the exponent.
* After that shift, an exponent of 255 or more gives infinity and an exponent of 0
  or less gives zero, both with the sign of the product.

2.2 Additions
-------------

The lane adds in FP32 by these rules:

* Results are rounded to nearest even.
* Inputs are never subnormal, because products and sums are flushed.
* A result whose magnitude after rounding is below 2^-126 becomes zero with its
  sign.
* An exact zero sum of two operands of opposite sign is +0. The sum (-0) + (-0)
  is -0, and (+0) + (-0) is +0.
* An overflow gives infinity with the sign of the result. Infinity plus infinity
  of the other sign gives NaN, and any NaN input gives NaN.
* A NaN leaves the adder as 0x7FC00000.

2.3 Accumulation
----------------

Each lane keeps four interleaved partial sums. Product n of a wave is added to
partial sum n mod 4, and the first product of each partial sum is added to an
injected +0. So +0 + p is p, +0 + (-0) is +0, and a partial sum that received
only -0 products is +0. At the end of the wave the same adder forms
r = (s0 + s1) + (s2 + s3).

This is the scheme of "Pipeline implementation of multiply and accumulate double
precision floating point operation" (Russek and Wiatr), section 4. A pipelined
adder in a feedback loop is started by feeding zeros for as many cycles as the
loop is long, and the partial sums left in its pipeline at the end are reduced
by the same adder. The add loop of a lane is four cycles long (section 4.1), so
there are four partial sums. Their order is part of the numerics, so the loop
length is fixed in the specification.

2.4 Results
-----------

The sum r is rounded to BF16, nearest even. An overflow gives infinity and a NaN
gives 0x7FC0. A rounded result is never subnormal, because r is normal or zero.

* Forward, with ``CTRL.relu_enable`` set, a value whose sign bit is 1
  (including -0) becomes 0x0000 and the canonical NaN passes unchanged. With the
  bit clear the rounded value is sent as it is.
* Backward, dx[i] becomes 0x0000 when the stashed activation x[i] has an
  exponent field of 0 (a zero of either sign or a subnormal). Otherwise the
  rounded value is sent unchanged. No ReLU is applied backward.

2.5 Product order
-----------------

In a forward wave lane l (0 to 63) adds the products p_i = x[i] * W[l][i] in the
order i = 0 to 255. In backward pass p (0 to 3) lane l adds dy[j] * W[j][64p + l]
in the order j = 0 to 63, and its result is dx[64p + l].

3 Data flow
===========

The lanes work in waves. A wave is either a forward wave or one backward pass,
and it is the unit that the sequencer launches and that reserves its result
flits. A sample goes forward in one wave and backward in four.

3.1 Forward wave
----------------

A forward wave takes one sample. For each input i from 0 to 255 the sequencer
issues one operation. Activation x[i] is broadcast to all 64 lanes, and word i is
read from each of the four forward weight macros, 1,024 bits that carry one BF16
weight for each lane. Lane l accumulates y[l]. The wave is 256 operations long
and gives 64 results, which leave as 32 flits.

3.2 Backward passes
-------------------

A sample goes backward in four passes over its 64 gradients. In pass p the
gradient dy[j] (j from 0 to 63) is broadcast while word 64p + j is read from each
of the four transposed weight macros. Lane l accumulates dx[64p + l]. Each pass is
64 operations long, and the four passes give 256 results, which leave as 128
flits after the stash mask of section 2.4.

3.3 Cost of a sample
--------------------

A wave runs without internal bubbles,
because it starts only with its whole input stored (section 6). When its last
product enters the add ring at cycle t, the lane drains the ring by itself. The
three reduction additions enter at t+2, t+4 and t+8, and the sum leaves the ring
at t+12. The ring accepts one entry a cycle, and a wave needs one entry a cycle from its
first product on, so the next wave's first product enters at t+9 at the earliest.
Each wave therefore costs eight idle issue slots.

The cost of one sample with both directions busy is derived in the table below.

==================  ===========  ==========  =======
Wave                Operations   Idle slots  Cycles
==================  ===========  ==========  =======
Forward             256          8           264
Backward, 4 passes  4 x 64       4 x 8       288
Sample              512          40          552
==================  ===========  ==========  =======

The specification's limit is 600 cycles a sample without update traffic, so the
margin is 48 cycles (8%). At 889 ps, 552 cycles are 490.7 ns a sample. The
testbench prints the mean over its sustained workload run as
``FIGURE sample_cycles N``.

4 Pipeline and hold
===================

4.1 Stages
----------

One forward operation passes the stages in the table below. A backward operation
is the same, with the transposed copy and a gradient bank as its sources.

=======  ==========================================================  ================================
Cycle    Stage                                                       Place
=======  ==========================================================  ================================
0        issue register (operand, weight address, valid, first,      sequencer, centre of the spine
         last)
1        address captured by the weight macros                       spine
2        copy select and spine weight register, group operand        corridor beside the spine
         register
3        tile input registers (64 weight bits, operand, control)     tile edge
4, 5     BF16 multiply                                               lane
6 to 9   FP32 add ring                                               lane
=======  ==========================================================  ================================

Between waves the issue slots are bubbles. A valid bit travels with each
operand, and each data stage is clock-gated by the valid that loads it. The valid
flops themselves stop only for the credit hold, so a bubble cannot be taken for
a repeated operation. The drain started by ``last`` has its own enable, so
bubbles never stop a reduction, and rounding runs behind the next wave's
products.

When a wave's results are ready, each lane loads its BF16 result into the tile's
64-bit result register, and the four tiles of a column pass their results south
along a 32-bit result chain, one flit a cycle, to the collector. All lanes run in
lockstep, so all tiles load on the same edge and the four columns deliver their
8 flits each on the same 8 cycles. The exact latency from the last product to the
result register is fixed in :doc:`lane`. The result chain does not stop for the
credit hold.

4.2 Credit hold
---------------

The credit hold is separate from the bubbles. It freezes the whole pipeline while
the running wave's output link has no credit, which keeps forward and backward
waves balanced in flight. The table below gives the hold path by clock edge.

======  ===========================================================  ==================
Edge    Event                                                        Register
======  ===========================================================  ==================
c       the credit count of the running wave's output link is 0      ``dfc_link_tx``
c+1     ``credit_empty`` is registered                               ``dfc_link_tx``
c+2     ``hold_spine`` and its four copies ``hold_group[3:0]`` are   ``dfc_sequencer``
        registered from the same input
c+3     the tile input registers and the lanes load nothing          ``dfc_tile``
======  ===========================================================  ==================

``hold_group[m]`` drives the ``hold`` input of the four tiles of macro pair m,
and with it the enables of their input registers and lane clock gates, and the
group registers of that pair, with the spine weight register. Each copy is placed
in the corridor of its pair, so that its wires reach only four tiles and one
pair of registers. ``hold_spine`` holds the issue register and the address
stage, and it decides the macro reads. The copies share the stage
c+2 and its three-cycle rule, so all stages freeze on the same edge and the
weights stay paired with their operands. A hold also stops the drain, so it is
a pure stall. Verification checks that the tiles load nothing from edge c+3 on
for as long as the count stays zero, and that release follows the same
three-cycle path (a credit counted at edge r lets the tiles load again at r+3).

The weight macros read their held address again in the last held cycle, because
a macro's output is undefined after a cycle with ``ce_in`` low. The macro
enables are registered, so this cycle must be known one cycle before it. It
is, because ``credit_empty`` takes ``credits == 0`` at the next edge.

5 Memories and layouts
======================

5.1 Macros
----------

The twelve macros and their use are listed below. All are single-port with one
access a cycle, and all keep their contents through both resets.

=====================================  ================  ====================  ====================================
Instance                               Cell              Read by               Written by
=====================================  ================  ====================  ====================================
``u_weight_path.u_forward[m]``         fakeram7_256x256  forward waves         update port
``u_weight_path.u_transposed[m]``      fakeram7_256x256  backward passes       update port
``u_stash.u_slot_macro[q]``            fakeram_256x64    forward waves, mask   forward input
                                                         reads, update reads
=====================================  ================  ====================  ====================================

Each macro sits behind a wrapper (``dfc_sram_256x256`` or ``dfc_sram_256x64``)
with the ports clk, enable, write_enable, address, write_data and read_data. Read
data is valid after the edge that captured the address with enable set, and
undefined after a cycle with enable low. Writes are whole words. The enables and
write enables are forced low while ``rst`` is asserted.

5.2 Layouts
-----------

The word layouts are given below. W[j][i] is the weight from input i to output j,
and a BF16 value with the lower index always takes the lower bits.

=================  ======================================================================
Macros             Contents
=================  ======================================================================
forward m          word i = {W[16m+15][i], ..., W[16m][i]}, lane 16m+k in bits 16k+15:16k
transposed m       word 64p+j = {W[j][64p+16m+15], ..., W[j][64p+16m]}
stash q            slot s lies in macro s/4, and word 64(s mod 4) + i/4 holds
                   {x[i+3], x[i+2], x[i+1], x[i]} for i a multiple of 4
=================  ======================================================================

In both layouts lane 16m+k finds its weight in bits 16k+15 to 16k of the word of
pair m. Tile t serves lanes 4t to 4t+3, so it takes bits 64(t mod 4) + 63 to
64(t mod 4) of the word of pair t/4. Each copy fills its four macros completely
(4 x 256 words x 256 bits = 64 x 256 x 16 bits). The stash holds 16 slots of 64
words, four slots to a macro.

5.3 Weight writes
-----------------

An update write carries a 256-bit word in two 128-bit beats (see
:doc:`interface`). A completed word waits in a register while its copy is open,
and is then written whole in one cycle. The forward copy is open from the launch
of a forward wave until its last operation has read the forward macros. The
transposed copy is open from the launch of a sample's pass 0 until the last
operation of its pass 3 has read the transposed macros, so no word is written
between two passes of one sample. The write is decided in a cycle in which its
copy is closed and registered beside the spine, and the macro is written in the
next cycle. Each macro's enable, write enable and address then come from flops
through at most one 2:1 multiplexer. A forward wave, and the four passes of a
sample together, therefore use exactly the words written before their first
operation. ``upd_in_ready`` is low while a word waits. The launch rule that keeps
a word from waiting through a run of waves is given in section 6.

The core writes the words as they are sent, and keeping the two copies consistent
is the update engine's task.

5.4 Stash access
----------------

Each stash macro serves at most one access a cycle, with this priority: the read
of the running forward wave, then writes of arriving activations, then mask reads
for a backward pass, then reads for the update push. A forward wave reads one word
every four operations, and arriving activations need one write for every two
flits, so the port is busy at most three cycles in four for these two together.
A forward wave reads only a slot whose sample has fully arrived, and arrivals
write only a slot that is being filled, so the two never touch the same word.

6 Flow control and scheduling
=============================

The sequencer issues at most one wave at a time. It launches a backward pass when
one is ready and a forward wave otherwise, and launches none while ``CTRL.run`` is
clear. A wave is ready when both of these hold:

* Its whole input is stored: all 256 activations of the sample in its stash
  slot, or all 64 gradients in a gradient bank.
* It has reserved room for its 32 result flits in the output queue of its
  direction, counting the results still on the way. A backward pass reserves its
  own 32 entries.

A started wave therefore never waits for input or for queue room. The output
queues (64 flits each) drain only against credits, and while the running wave's
output link has no credit the hold of section 4.2 freezes the pipeline.

A waiting update word (section 5.3) holds back exactly two kinds of launch. A
forward wave is not launched while a word for the forward copy waits, and pass 0
of a sample is not launched while a word for the transposed copy waits. The
word is accepted in the cycle in which the launch is held back and written in
the next, and the launch
follows at most three cycles after the end of the previous wave on that copy,
within the eight idle slots, so a sample still costs 552 cycles. In a cycle in
which a pass is ready but held back this way, no forward wave is launched
either, so backward passes keep their priority. Passes 1, 2 and 3 are launched
whether or not a transposed word waits, and such a word is written after pass 3
of the open sample.

The rule prevents two failures:

* Without it, waves that follow each other on one copy (the first 16 samples
  going forward, for example) keep the copy open across their gaps, and a word
  can wait through all of them. With it, every word completed before a wave's
  input is complete is used by that wave.
* Applied to passes 1 to 3 as well, it would deadlock the core. A transposed
  word that completes during pass 0, 1 or 2 waits for pass 3 to end, while the
  next pass waits for the word to be written, and neither moves.

Receivers move arriving flits on at once, activations into their stash slot and
gradients into a free gradient bank, so a receive buffer drains whatever the
lanes are doing. A sample is admitted to a stash slot when its first flit arrives,
at most 16 at a time. A gradient vector fills one of two 64-entry banks and is
taken only while a bank is free. A bank and a stash slot are freed after the
update push has sent them (8 and 32 beats) or, with ``CTRL.push_enable`` clear,
when the sample's pass 3 ends. Samples return in the order in which they
went forward.

The link and scheduling rules are model-checked, and the cases, results and
decisions of that work are given in :doc:`protocol_model`.

7 Clocks, resets and modes
==========================

7.1 Clocks and modes
--------------------

The clocks are listed below.

=========  ==========  ===========  ========================================
Clock      ``func``    ``shift``    Source
=========  ==========  ===========  ========================================
``clk``    889 ps      10 ns        port ``clk``
``pclk``   5 ns        10 ns        port ``pclk``, asynchronous to ``clk``
=========  ==========  ===========  ========================================

The two modes differ as listed below.

=========  ===========  =============  =============================================
Mode       ``scan_en``  ``test_mode``  Behaviour
=========  ===========  =============  =============================================
func       0            0              normal operation
shift      1            1              both clocks at 10 ns, every clock gate passes
                                       the clock, resets pass straight through
=========  ===========  =============  =============================================

``pclk`` crosses to ``clk`` only through the four-phase handshake of the APB
slave, whose request and acknowledge each pass a two-flop synchronizer
(``dfc_sync``). ``pclk`` may stop between APB accesses. The core runs without
it, and the first access after ``pclk`` restarts completes normally.

7.2 Reset path
--------------

``rst_n`` asserts asynchronously at the port and reaches only ``dfc_reset_sync``,
whose two flops clear at once and release synchronously. Two plain flops in
``dfc_core`` follow, and their output is ``rst`` (active high). So ``rst`` both
asserts and releases synchronously, and no asynchronous edge reaches the
synchronous logic, a clock-gate enable or an SRAM enable (Polegate-DFC Design
Review, S1). Apart from the synchronizer, all flops reset synchronously, because
the scan flop of the kit has no reset pin. Each tile registers ``rst`` once more
on entry. ``presetn`` is treated the same way on ``pclk`` and gives ``prst``. In
``test_mode`` the synchronizer passes the port value straight through.

The reset timing at the ports follows from this path. Edges are counted from the
first ``clk`` edge that samples the new value of ``rst_n``.

=================================================  =================================
Event                                              ``clk`` edge
=================================================  =================================
``rst`` asserted                                   2
registered outputs cleared, inputs ignored         3
``rst`` released                                   4 (5 if the first flop resolves
                                                   late)
first initial credit pulse on a ``*_credit`` port  20 (21)
=================================================  =================================

The synchronized reset enters the enable of each clock gate in front of a
resettable flop, so all reset registers are clocked during reset.

7.3 Reset of ``clk`` alone
--------------------------

``rst_n`` is the reset of a wafer region, shared by the core and the partners at
the far end of its four links, which release within 15 ``clk`` cycles of each
other. A reset of ``clk`` alone, with ``pclk`` running, has these effects:

* Every sample in flight in the region is dropped. Credits, receive buffers,
  output queues and gradient banks are cleared, and all stash slots are freed.
* A waiting update word and a held first half are discarded.
* The registers return to their reset values, counters and error flags included.
* The weight and stash macros keep their contents, and no macro is accessed.
* While ``rst`` lasts, arriving flits are ignored, no credit is returned,
  ``upd_in_ready`` and ``upd_out_valid`` are 0, and APB accesses end with
  ``pslverr``.

After release each sender starts with zero credits, and each receiver grants its
48 buffer entries one pulse a cycle, starting 16 cycles after ``rst`` ends. The
update engine resends its last completed word and any partial word
(Polegate-DFC Interface, section 6).

7.4 Reset of ``pclk`` alone
---------------------------

A reset of ``pclk`` alone abandons the APB access in progress and leaves the core
running. The registers keep their values, because they live in the ``clk``
domain. The handshake is four-phase, so it returns to idle from either reset, and
the APB side starts a new request only when it sees the acknowledge low.

8 Floorplan
===========

8.1 Sizes
---------

The sizes follow from the areas of the first synthesis and the tile's first
floorplan (runs tile_synth_1, core_synth_1 and tile_place_1) and from the
specification's starting utilizations (58% in the tiles, 54% at the top with
macros and tiles). They are derived in the table below. The scan swap adds
0.073 um2 to each flop. The floorplan scripts compute the same figures from the
synthesized areas, so each later synthesis replaces them: the die as built from
the current synthesis is 414.720 by 345.600 um.

==============================  ===================================================
Item                            Derivation
==============================  ===================================================
Tile cell area                  1,295.9 um2 at 10,438 cells, 1,383.3 um2 after
                                the scan swap
Tile core                       1,383.3 / 0.58 = 2,385 um2, 48.87 by 48.87 um
                                (905 sites of 0.054 um, 181 rows of 0.27 um)
Tile outline                    core plus a 1.08 um margin on each side,
                                51.03 by 51.03 um = 2,604.1 um2
Macros                          8 x (33.25 x 84.0) + 4 x (16.72 x 42.0)
                                = 22,344 + 2,809 = 25,153 um2
Top cell area                   6,803.6 um2 at 41,524 cells, 7,857.8 um2 after
                                the scan swap of its 14,455 flops
Placed area at the top          16 x 2,604.1 + 25,153 + 7,857.8 = 74,676 um2
Top core at 54%                 74,676 / 0.54 = 138,288 um2
Core height                     (138,288 / 1.2)^0.5 = 339.47 um, rounded up to
                                an even number of rows, 339.66 um
Die                             343.98 um high with a 2.16 um margin, and
                                1.2 x 343.98 = 412.776 um wide
Core width                      412.776 - 2 x 2.16 = 408.456 um (7,564 sites),
                                53.8% utilization
==============================  ===================================================

The specification's 1.2:1 applies to the outline, which is the die, so the die
width is exactly 1.2 times the die height (412.776 / 343.98 = 1.2000) and the
core is 0.864 um wider than 1.2:1. Because the core height is a whole number of
row pairs (0.54 um), 1.2 times the die height less the two x margins always
falls on the site grid, and both margins stay 2.16 um. The floorplan check
tests the ratio of the die.

The core must also hold a spine column of four weight macros, 336 um. Here the
utilization sets the height, 3.66 um more than the spine. With a smaller tile
the spine sets it (the provisional tile abstract of core_floorplan_1 gave a core
336.42 um high at 50.8%), and the outline script takes the larger of the two.

8.2 Placement
-------------

The outline is wider than tall. The weight macros form a spine down the centre in
two columns, 28 um apart and flush with the north core edge, with the sequencer
between them. The west column holds forward 0, transposed 0, forward 1 and
transposed 1 from north to south, with their pins facing west (orientation R0).
The east column holds pairs 2 and 3 in the same order, mirrored about the
vertical axis (MY) so that the pins face east. The macros of a column abut,
because all their pins are on one face and their obstructions end at M4. Each
pair of macros serves the four tiles beside it, so the 1,024-bit word crosses
only the 20 um corridor between the spine and the tiles.

The strips of the core from west to east are given below (x from the west core
edge). The layout is symmetric about x = 204.228 um, and the link strips take
what the fixed strips leave, at least 10 um each.

====================  ==================  ==========================================
Strip                 x (um)              Contents
====================  ==================  ==========================================
West link strip       0 to 24.92          ``u_fwd_rx``, ``u_grad_tx``
Tile column 0         24.92 to 75.95      tiles 2, 3, 6, 7
Channel               75.95 to 85.95      outer tiles' inputs, result chains, power
Tile column 1         85.95 to 136.98     tiles 0, 1, 4, 5
West corridor         136.98 to 156.98    copy select, spine and group registers
West macro column     156.98 to 190.23    forward and transposed 0 and 1
Sequencer strip       190.23 to 218.23    ``u_sequencer`` (issue and hold registers)
East macro column     218.23 to 251.48    forward and transposed 2 and 3
East corridor         251.48 to 271.48    copy select, spine and group registers
Tile column 2         271.48 to 322.51    tiles 8, 9, 12, 13
Channel               322.51 to 332.51    outer tiles' inputs, result chains, power
Tile column 3         332.51 to 383.54    tiles 10, 11, 14, 15
East link strip       383.54 to 408.46    ``u_fwd_tx``, ``u_grad_rx``
====================  ==================  ==========================================

The rows are given below (y from the south core edge). The tile stack
(4 x 51.03 + 3 x 6 = 222.12 um) is centred on the spine, so each macro pair spans
its two tile rows and the weight nets run straight across the corridor.

======================  ================  ============================================
Row                     y (um)            Contents
======================  ================  ============================================
Forward 0, 2            255.66 to 339.66  macros
Transposed 0, 2         171.66 to 255.66  macros
Forward 1, 3            87.66 to 171.66   macros
Transposed 1, 3         3.66 to 87.66     macros
Tile row 0              231.69 to 282.72  upper row of pairs 0 and 2
Tile row 1              174.66 to 225.69  lower row of pairs 0 and 2
Tile row 2              117.63 to 168.66  upper row of pairs 1 and 3
Tile row 3              60.60 to 111.63   lower row of pairs 1 and 3
Stash macros            2.16 to 44.16     under tile columns 1 and 2
South strip             0 to 60.60        collector above the stash macros, update
                                          port and APB slave beside them
======================  ================  ============================================

The four stash macros lie in two pairs with an 8 um pin channel each, the west
pair (x from 95.54 to 136.98) facing west (R0) and the east pair (x from 271.48
to 312.92) facing east (MY), beside the lower end of the spine and the update
port. The collector lies between the stash macros and row 3, where the four
result chains end.

The link pins lie on the west and east edges on M4, the update and APB pins on
the south edge and the clock, reset and scan pins on the north edge, both on M5
(see :doc:`integration`). The update port pins lie within 120 um of the centre
under the stash, the APB pins east of them, and each tile column's 16 scan pins
above that column.

8.3 Tiles
---------

Tile t serves lanes 4t to 4t+3, and macro pair m serves tiles 4m to 4m+3. The
four tile columns are numbered west to east (0 west outer, 1 west inner, 2 east
inner, 3 east outer) and the rows north to south. Within pair m, tile 4m is in
the inner column on the upper row, 4m+1 inner lower, 4m+2 outer upper and 4m+3
outer lower. The column contents, north to south, are listed below.

======  ================  =====================
Column  Tiles             Result chain and scan
======  ================  =====================
0       2, 3, 6, 7        ``scan_in[7:0]``
1       0, 1, 4, 5        ``scan_in[15:8]``
2       8, 9, 12, 13      ``scan_in[23:16]``
3       10, 11, 14, 15    ``scan_in[31:24]``
======  ================  =====================

The tile has its clock and input pins on its east edge (M4), its chain and scan
inputs on its north edge and its chain and scan outputs right below them on its
south edge (M5). West tiles are placed as built (R0) and east tiles mirrored
(MY), so the inputs of all tiles face the spine. The outer tiles' inputs cross
the inner tiles on M6 and drop into the channel. The channels are 10 um between
columns and 6 um between rows, within the specification's maximum of 12 um. Each
column has its own result chain flowing south, from the row-0 tile (whose chain
input is tied low) to the collector below row 3.

8.4 Weight corridor
-------------------

The weight word leaves the spine on M6, which runs horizontally at a 64 nm pitch.
Across the 168 um height of a macro pair there are 168 / 0.064 = 2,625 M6 tracks.
A pair drives 256 weight nets, and at most 4 x 21 control nets (16 operand bits,
valid, first, last, hold and reset) if each tile gets its own copy, 340 nets in
all. That is 13% of the tracks, so the weight word needs no M7, and the 20 um
corridor is sized by its registers and the 2 um macro halo on the pin face.

The corridor also carries nets along the spine, on the vertical layers M3 and
M5. The read data of the two macros of a pair meet in the copy select, and bit
k leaves both macros at the same height, 84 um apart, so each of the 256
copy-select nets spans at least 84 um and all 256 cross the boundary between
the two macros. The write data of a waiting word runs along the whole column to
the ``wd_in`` pins of its four macros, another 256 nets, and the address,
enable and write enable of the four macros add at most 40. The worst horizontal
cut of a corridor therefore crosses about 552 nets. The tracks that cross it
within the 18 um left beside the halo are counted below.

=====  ======  ========================  ======
Layer  Pitch   Tracks in 18 um           Free
=====  ======  ========================  ======
M3     36 nm   500                       500
M5     48 nm   375, less 7% for straps   348
Total                                    848
=====  ======  ========================  ======

The 552 nets take 65% of the 848 tracks, so they fit without M7, whose free
tracks over the corridor (about 180) stay in reserve.

8.5 Layers
----------

The routing layers are assigned as listed below.

=========  =====================================  ===========================================
Layer      Tile                                   Top
=========  =====================================  ===========================================
M1, M2     signals, power rails                   signals, power rails
M3 to M5   signals, straps and supply pins on M5  signals, power straps on M5
M6         not used                               signals (weight corridor), power straps
M7         not used                               signals and power straps in two thirds of
                                                  the tracks
M8, M9     not used                               power only, block pins on M9
=========  =====================================  ===========================================

A third of the M7 tracks over the core is blocked for the wafer fabric, in
regular stripes of 64 tracks (4.096 um) every 192 tracks (12.288 um), starting at
the west core edge. The core edge lies at the same place in all copies, so the
stripes line up from copy to copy. The M7 power straps and the via stacks between
M6 and M8 stand only in the free two thirds.

8.6 Power grid and IR drop
--------------------------

The wafer feeds VDD and VSS on M9 from bumps on a 50 um pitch. The M9 straps of
the two nets alternate on a 12.5 um pitch, a quarter of the bump pitch, so each
bump lands over straps of its net wherever the bump grid falls. M8 straps cross
them on a 10.8 um pitch, and the M7, M6 and M5 straps bring the supply down to
the rails, to the M5 supply pins of the tiles and, through M5 straps over their
M4 rails, to the macros.

The specification's static IR-drop limit is 3% of the supply on each rail. The
drop is analysed at the sign-off's power corner (TT, 0.7 V), and every share
below is a percentage of that corner's supply. The drops of the two levels add,
so the limit is shared out as 1% inside the tile (from its M5 pins to its cells)
and 2% in the top (from the M9 pins to the tile pins and the top's own cells).
At 0.7 V these come to 7 mV and 14 mV. For the analysis each 256x256 macro takes 4 mW and each 256x64 macro
1.5 mW, 38 mW for the twelve.

The grid generator cuts the core's M5 straps at each tile's 2 um halo and
leaves out a via whose cut would cross the halo's edge, so a strap can stop one
rail short of the last row before a tile. Next to tiles 5, 7, 13 and 15 such
rails were fed only from the channels' full-height straps, about 60 um apart,
and carried the top's worst drop. The floorplan stage therefore extends each
of those straps over the rail and copies its via stack there, right after the
grid is built (``flow/core/post_pdn.tcl``, ``flow/core/halo_vias.tcl``; 51 VDD
and 40 VSS straps on the routed top of core_eco_2). The ECO script for the
routed top calls the same procedure on databases floorplanned before that.
The final top of this build (core_final_12) has them; its static drop at
sign-off is 1.95% on VDD and 1.37% on VSS (core_signoff_14), against 3.27% and
2.33% on an earlier top without them (core_signoff_2).

9 Clocking
==========

9.1 Tree
--------

The ``clk`` tree has two parts. A short tree runs from the port to the clock
gates, because the buffers ahead of a gate toggle in the idle case and add
skew to the gate-enable paths. Behind the gates the register tree is balanced
to one latency target.

* The SRAM clock pins are sinks of the register tree, at the same target as the
  issue and spine registers, because the read stage (address capture to spine
  register) has the least slack of the top. The read stage's budget is given in
  section 9.3.
* Each tile's clock pin is a sink whose target is earlier by the tile's own
  insertion delay, as its Liberty model gives it, so the tile registers are
  balanced with the top registers.
* The registers on port paths sit on balanced branches within 30 ps of the mean
  arrival of their clock, so the port budgets hold as stated. The top of this
  build does not meet this: its port registers spread 156.8 ps from the mean at
  SS (core_signoff_14), an open item.

Some leaves behind the gates reach flops up to 140 um apart (the link queue's
entries) or cross the spine around a macro, and the wire alone gives their flops
more clock slew than the 60 ps allowed at TT, although every leaf buffer is a
BUFx24. The tree stage therefore moves the flops of every leaf that spans more
than 45 um behind a BUFx12f for each group of at most 30 um on a side, before
the port budgets and the repair read the tree's arrivals
(``flow/core/post_cts.tcl``, ``flow/core/clock_split.tcl``). The ECO script
for the routed top can do the same for the flops whose clock slew exceeds a
given limit at SS; its second slew-repair round does so above 300 ps (9 flops
of one leaf behind one buffer in core_eco2_10). The final top of this build
(core_final_12) has the tree stage's split and that round's buffer; at
sign-off 978 of its 14,736 flop clock pins still exceed 60 ps at TT, up to
280.0 ps (core_signoff_14), against 1,349 and 395.3 ps on an earlier top
without the split (core_signoff_2).

The ``pclk`` tree is small and serves only the APB slave and its synchronizers.

The tree builder of the flow places SRAMs on its macro tree beside the tiles
and clocks them well ahead of the registers around them. Their clock pins are
therefore taken off the clock net before the tree is built and each is joined
afterwards to the nearest leaf of the register tree that no clock gate
drives (``flow/core/cts.tcl`` and ``flow/core/post_cts.tcl``).

``upd_out_ready`` enters the enables of the two push output gates through two
gates and without an input register (Polegate-DFC Links, section 4.5). The
tree clocks a gate ahead of its registers, so with the 445 ps budget the
enables missed setup by up to 120 ps at SS after the tree was built. Five
buffers on the clock pin of each of these two gates move the gate and its 138
registers later. This is the one place where the tree is skewed on purpose;
the paths into those registers then get hold buffers. On the routed top the
two gates still missed by 27.7 and 22.9 ps at SS (core_signoff_4); the
threshold-voltage ECO of the routed top (section 9.4) makes them SLVT gates,
whose setup time is shorter, and sign-off then reads them as met
(core_signoff_14).

Hold misses between the gated branches of the tree are many at the top,
because the scan chains join neighbouring flops of different gates. After
the combined setup and hold repair a hold-only pass with the kit's delay
cells allowed takes the rest.

9.2 Tile boundary
-----------------

Paths between the top and a tile are timed at each level against the budgets
below (external delays against the mean clock arrival) and then flat across both
levels. The top drives the tile inputs from the group registers (stage 2) and the
hold copies of its pair (section 4.2), and the result chain runs from flop to
flop. After the 27 ps of setup uncertainty the two levels share 862 ps.

==================================  ==========  =============================================
Tile ports                          Budget      Reason
==================================  ==========  =============================================
``weight``, ``operand``,            600 ps in   the top's share is a group register output and
``op_first``, ``op_last``, ``rst``              at most about 150 um of wire across the
                                                corridor, and the tile keeps 262 ps for input
                                                registers at its pins
``op_valid``, ``hold``              450 ps in   clock-gate enables, which need the larger tile
                                                share given below
``chain_in_*``                      650 ps in   flop to flop across one channel, and the
``chain_out_*``                     650 ps out  driving flop's output leaves at about 200 ps
``scan_in``, ``scan_out``           650 ps      scan path, idle in ``func``
``scan_en``, ``test_mode``          600 ps in   constant in ``func``
all tile ports                      5 ns        in ``shift`` (10 ns period)
==================================  ==========  =============================================

A clock gate receives the clock ahead of the registers it feeds, by its own
delay and the buffering behind it, about 60 to 110 ps at SS (110 ps with two
buffer levels behind the gate in the tile's first clock tree, run tile_cts_1). An
input that enables a gate at the tile boundary therefore has that much less time
in the tile than one that loads a register, and the gate's setup (about 65 ps
for ICGx4) comes on top. ``op_valid`` and ``hold`` enable the gates of the tile
input registers and the lanes, so the top's share for them is 450 ps, and the
tile keeps 412 ps, of which about 240 ps remain for the logic after the early
clock and the setup of the gate. The top meets the smaller share because the
hold register is replicated once per tile group (section 4.2): each copy stands
in its pair's corridor beside the group registers, at most about 150 um of wire
from its four tiles.

9.3 SRAM timing
---------------

The SRAM Liberty models of the kit are typical-only, so every SRAM figure below
is an estimate that rests on them. The top's constraints, in both modes, derate
the SRAM cells (fakeram7_256x256 and fakeram_256x64) instead of only the 10%
that the sign-off asks for such a model: their delays by 1.45 late and 0.72
early and their setup times by 1.45 at every corner, and their hold times by
1.45 where a session times SS alone (sign-off, the timing views and the flat
timing time one corner per session). Elsewhere the hold times keep their
typical value, also at FF, because the sign-off lets no derate shorten a
check. The flow's sessions load SS and FF together and so read the typical
hold times. The factors come from the kit's own cells, whose SS and FF views
differ from TT by similar ratios. The clock-to-output of DFFHQNx1 is listed
below.

=======  ========  ===========
Corner   Delay     Ratio to TT
=======  ========  ===========
SS       68.9 ps   1.47
TT       46.9 ps   1
FF       33.8 ps   0.72
=======  ========  ===========

ICGx1 and BUFx4 give SS to TT ratios of about 1.41 to 1.45, so the late derate
takes 1.45.

The macro's clock-to-output is 218 ps in its typical model, so the read stage
(address capture to spine register) keeps about 889 - 218 x 1.45 - 27 = 546 ps
for the copy select, the wire and setup. The macro's setup and hold times are
50 ps in its typical model, so a path into its address, data, enable or mask
pins ends 72.5 ps before the edge, and at SS it must hold 72.5 ps after it. At
FF the clock-to-output is taken as 218 x 0.72 = 157 ps.

9.4 Threshold-voltage ECO
-------------------------

The routed top of an earlier build missed setup by up to 69.2 ps at SS on 260
endpoints (core_signoff_4): the update engine's assembly registers into the
SRAM write data through hold buffers and buffer chains, the collector's push
data, the reset pipe into counters and clock-gate enables, and the push
gates' enables from ``upd_out_ready``. Most cells on those paths were LVT or
RVT. The kit's LVT, RVT and SLVT versions of a cell have one footprint and
differ only in their implant layers, so the ECO on the routed database
(``flow/core/eco_vt.tcl``) swaps cells without changing a wire:

* every cell on a path under a setup target of 10 ps at either corner goes to
  SLVT (an RVT cell to LVT where SLVT would break hold), a clock gate only
  where its own enable is such an endpoint, and the cells of the clock
  network never;
* a swap stands only where the worst hold slack on the cell's pins stays at
  or above 5 ps, or does not fall; swaps on any path that then misses hold
  are taken back;
* the drivers of nets over the slew limit are swapped under the same guard;
* last, each path under the 5 ps hold guard gets slower versions of its
  cells, nearest the endpoint first, each kept where the setup slack on the
  cell's pins stays at or above the setup target.

Sign-off takes each corner's port budgets from the register nearest that
corner's own mean clock arrival; the ECO's session loads both corners, and
its constraints name one register for both. The ECO measures the distance
between the two registers at each corner and judges paths from input ports
and to output ports by the slack that sign-off reads
(``flow/core/port_offsets.tcl``; 14.06 ps at SS and 13.34 ps at FF on this
build). The decisions are made in a session that extracts the routed
database, and the swaps are then made on the database as the router wrote
it (``flow/core/eco_vt_apply.tcl``), since the extraction reorders the wires
(core_signoff_7). On this build the ECO swapped 851 cells, 170 of them to
slower versions for hold, and the SLVT share is 3.9%; sign-off then read
setup +8.38 ps at SS and hold +3.55 ps and output hold +2.48 ps at FF
(core_eco_vt_11, core_signoff_14).

10 Power and test
=================

10.1 Clock gating and power
---------------------------

Each pipeline data stage, input register, buffer entry and configuration
register sits behind a clock gate (``dfc_clock_gate``) enabled by the valid or
write strobe that loads it, or by reset where the register is reset. The flops
left outside the gates are the valid bits, the hold and credit registers, the
reset and synchronizer flops and the counters that change on most cycles. The
specification requires at least 92% of all flops behind a gate, and the first
synthesis gives the share.

In the idle case (weights loaded, clocks running, no flits) no valid is set, so
only the tree ahead of the gates, the ungated flops and leakage remain. The
specification's limits at TT are 15% of full-load standard-cell power for idle
and 60% for half rate. SLVT cells are at most 32% of all cells.

10.2 Scan
---------

Full scan uses 41 chains, each of at most 2,000 flops, and no chain mixes clocks.
The chains are listed below.

====================  ==============  ==========  ============================================
Ports                 Chains          Clock       Contents
====================  ==============  ==========  ============================================
``scan_in[31:0]``     32 tile chains  ``clk``     column c, chain k at 8c+k, four tile chains
                                                  in series north to south
``scan_in[39:32]``    8 top chains    ``clk``     top flops of the ``clk`` domain
``scan_in[40]``       1 chain         ``pclk``    APB slave
====================  ==============  ==========  ============================================

Each tile has 8 chains, and chain k of a column enters the row-0 tile and leaves
the row-3 tile. A column chain holds one chain of each of its four tiles, so a
tile chain may hold at most 500 flops and a tile at most 8 x 500 = 4,000 scan
flops. The flops of ``dfc_reset_sync`` have an asynchronous reset and no scan
version in the kit, so they stay out of the chains, and ``test_mode`` bypasses
them.

10.3 Top storage
----------------

The eight top chains hold at most 16,000 ``clk`` flops. The storage of sections
5 and 6 is counted below.

==============================  ========================  ========
Storage                         Size                      Flops
==============================  ========================  ========
Receive buffers                 2 x 48 x 32               3,072
Output queues                   2 x 64 x 38               4,864
Gradient banks                  2 x 64 x 16               2,048
Collector result buffer         32 x 32                   1,024
Spine weight registers          4 x 256                   1,024
Update port                     256 + 128 + 141 + 139     664
Total                                                     12,696
==============================  ========================  ========

The first synthesis gives the top 14,459 flops in all (run core_synth_1).
Without the four flops of the reset synchronizers and the few ``pclk`` flops of
the APB slave, that is about 1,800 ``clk`` flops a chain, within the
specification's 2,000 but with little room.

11 Lanes per tile
=================

The number of lanes in a tile is the parameter ``LANES_PER_TILE``, from 3 to 5.
The rule of the plan sets it once, after the first synthesis, to the value that
brings the whole core nearest to 370,000 cells, with the slice kept at 64 by 256
and the tile count at 16. The memory organization and cost of each value are
listed below.

==========  =====  ==============  =================  ===============
Lanes/tile  Lanes  Forward macros  Transposed macros  Cycles a sample
==========  =====  ==============  =================  ===============
3           48     4               6                  960
4           64     4               4                  552
5           80     4               5                  552
==========  =====  ==============  =================  ===============

``LANES_PER_TILE`` is 4. The rule points to five lanes, but a fifth lane adds
cells that serve no function, which the specification excludes, as section 11.2
shows.

11.1 First synthesis
--------------------

The tile was synthesized at three, four and five lanes (run tile_synth_1), and
the top with sixteen four-lane tiles as hardened blocks and its twelve macros
(run core_synth_1). Both runs used the slow corner and stopped before scan
insertion. Their counts are listed below, the top's without its blocks.

===========  =====  =======  ======  ========
Level        Lanes  Cells    Flops   Area um2
===========  =====  =======  ======  ========
dfc_tile     3      7,917    1,044   993.7
dfc_tile     4      10,438   1,363   1,295.9
dfc_tile     5      13,117   1,715   1,640.3
top's own    4      41,524   14,459  6,803.6
===========  =====  =======  ======  ========

The core count is N(L) = 16 x T(L) + C_top, where T(L) is the tile at L lanes
and C_top the top's own cells. It is given below for each setting.

=====  ======================  =======
Lanes  N(L)                    Cells
=====  ======================  =======
3      16 x 7,917 + 41,524     168,196
4      16 x 10,438 + 41,524    208,532
5      16 x 13,117 + 41,524    251,396
=====  ======================  =======

Every setting lies well below the 370,000 cells of the specification's
estimate, because a lane came to about 2,600 cells against the estimated 5,500,
while the top's own logic (41,524 cells against 15,000) is larger than estimated
through its 14,459 flops of link buffers, output queues and gradient banks.
Scan insertion, repair and the clock tree come on top of every count.

11.2 Five lanes
---------------

A five-lane organization was derived in full and reviewed. It kept the forward
copy and lanes 0 to 3 of every tile as with four lanes, and idled lane 4 in
forward waves, because an output's product order forbids sharing it between
lanes. Backward passes 0 to 2 computed 80 outputs each on all 80 lanes, and pass
3 computed the last 16 outputs on lane 4 alone. A pass reads 80 weights a cycle,
so the transposed copy needed five macros, 13 macros in the core, and the
``grad_out`` queue grew to 80 entries so that 40-flit passes could follow each
other without a wait. A sample still costs 552 cycles, because 256 outputs of 64
products need four passes on 80 lanes as on 64.

The review found that the fifth lane adds hardware with no gain in throughput
or function. The additions are listed below.

=====================================  ====================================
Item                                   Added by the fifth lane
=====================================  ====================================
Tile cells                             16 x 2,679 = 42,864
Weight macros                          one fakeram7_256x256
Top flops                              1,153
``grad_out`` queue                     16 entries
Cycles a sample                        none (552 at four and at five lanes)
Lane utilization                       from 93% to 74%
=====================================  ====================================

The specification requires every cell to serve the function and excludes logic
added to reach a size, and it names four lanes and twelve SRAM macros. Four
lanes are therefore kept, and the core stays at about 208,500 cells before scan
and repair.
