======================
Lane and Tile Datapath
======================

1 Design
========

A lane (``dfc_lane``) multiplies the broadcast BF16 operand by its own BF16
weight and accumulates the exact FP32 products of a wave in four interleaved
partial sums. It contains the multiplier (``dfc_bf16_multiply``), an addend
register, the four-stage FP32 adder (``dfc_fp32_add``) closed into a four-cycle
ring, the drain control that reduces the partial sums through the same adder,
and the BF16 rounding of the result. A tile (``dfc_tile``) contains the tile
input registers, its lanes (four in this build) and the 33-bit stages of the
result chain, which double as the tile's result register (two stages and 64
bits at four lanes; section 3.3 gives the rule for any lane count).

The arithmetic follows the rules of the specification, section 2, bit for bit.

2 Ports
=======

The lane ports are listed below. All are in the ``clk`` domain.

================  ===  =====  ===============================================
Port              Dir  Width  Meaning
================  ===  =====  ===============================================
``clk``           in   1      core clock
``rst``           in   1      tile reset (``tile_rst``), synchronous
``test_enable``   in   1      test enable of every lane clock gate (``scan_en``)
``hold``          in   1      credit hold, freezes every lane register
``in_valid``      in   1      operation in the tile input register
``in_first``      in   1      first operation of a wave
``in_last``       in   1      last operation of a wave
``operand``       in   16     BF16 operand
``weight``        in   16     BF16 weight of this lane
``result_valid``  out  1      result ready, asserted in exactly one cycle with
                              ``hold`` low
``result``        out  16     BF16 result, valid with ``result_valid``
================  ===  =====  ===============================================

The tile ports are those of the specification. Lane k takes
``weight[16k+15:16k]``.

3 Pipeline
==========

3.1 Stages
----------

An operation passes the registers in the table below. Stage numbers are the
cycles of the core pipeline, so an operation held in the tile input register in
cycle 3 has its product enter the ring in cycle 6.

=====  ==================  ====  ==========================================
Stage  Register            Bits  Logic in front of the register
=====  ==================  ====  ==========================================
3      tile input          83    none (operand, 64 weight bits, valid,
                                 first, last)
4      multiply            45    input classes, exponent sum, 8 x 8 partial
                                 products reduced to a sum row and a carry
                                 row by four carry-save levels
5      addend              32    carry-propagate add, normalize, range
                                 check and pack of the product, or a
                                 partial sum taken from the ring
6      ring order          65    magnitude compare, exponent differences,
                                 swap, zero injection
7      ring align          63    alignment shift with guard, round and
                                 sticky bits, inversion for a subtraction
8      ring sum            40    28-bit parallel-prefix add
9      ring result         32    rounding of the three possible placements
                                 side by side, leading-zero count and shift
                                 after a cancellation, range check, pack
=====  ==================  ====  ==========================================

The output of the ring result register feeds back to stage 6, so the ring is a
loop of exactly four registers and product n meets the partial sum of product
n-4. The first four products of a wave meet an injected +0 instead. The injection
is a registered flag that enters stage 6 after the magnitude compare and the
exponent differences, which work on the raw feedback value. The reduction
needs no select in the loop, because the waiting partial sum is parked in the
addend register (section 3.2).

3.2 Drain
---------

The drain starts in the cycle in which the last product enters the ring (step 0,
cycle t) and counts cycles in which ``hold`` is low. The partial sums leave the
ring in the order s0, s1, s2, s3 at steps 0 to 3, because every wave has a
multiple of four products. The schedule is listed below.

====  =====================================================================
Step  Action
====  =====================================================================
0     s0 leaves the ring and is parked in the addend register
1     s1 + s0 is selected into the ring (enters at t+2)
2     s2 leaves the ring and is parked in the addend register
3     s3 + s2 is selected into the ring (enters at t+4)
5     s0+s1 leaves the ring and is parked in the addend register
7     (s2+s3) + (s0+s1) is selected into the ring (enters at t+8)
11    the sum r leaves the ring, ``result_valid`` is asserted
====  =====================================================================

The addend register is free at steps 0, 2 and 5, because the multiplier holds no
product then. The next wave's first product can enter the ring at t+9, which is
the first slot after the last reduction add. Addition is commutative in every
case of the specification, including signed zeros and NaN, so the order of the
two operands of each reduction add has no effect on the result.

3.3 Latency
-----------

The latencies below are exact. Edge 0 is the edge that loads the last operation
of a wave into the tile input register, and the edges up to 15 are counted only
when ``hold`` is low. Each row gives the edge that starts the cycle named.

==============================================================  ====  =====
Event                                                           Edge  Cycle
==============================================================  ====  =====
last product in the addend register                             2     t-1
last product in the ring order register (enters the ring)       3     t
sum r in the ring result register, ``result_valid`` asserted    14    t+11
result in the tile result register, flit A on ``chain_out``     15    t+12
flit B on ``chain_out``                                         16    t+13
==============================================================  ====  =====

A tile of L lanes has (L+1)/2 chain stages. Flit f carries lane 2f in bits
15:0 and lane 2f+1 in bits 31:16, and a lane that does not exist reads 0x0000.
The flits leave on consecutive cycles from edge 15 (flit C after edge 17 at
five lanes), and the ``chain_in`` train follows them.

After the load the result chain shifts on every edge, whether ``hold`` is high
or not. The row-3 tile of a column therefore delivers its flit A in the cycle
after edge 15 and the eight flits of the column follow on consecutive cycles.

4 Numerics
==========

The handling of special values is listed below. It implements the rules of the
specification, sections 2.1 to 2.4.

====================  =======================================================
Case                  Handling
====================  =======================================================
subnormal input       an exponent field of 0 marks a zero, the fraction is
                      ignored and the sign kept
product range         tested on the biased exponent after the normalization
                      shift, 255 or more gives infinity, 0 or less a signed
                      zero
NaN                   any NaN input, infinity times zero, or infinities of
                      opposite sign added, gives 0x7FC00000
exact zero sum        -0 only when both operands are -0, otherwise +0
underflow             a sum below 2^-126 becomes zero with the sign of the sum
overflow              infinity with the sign of the sum
BF16 rounding         nearest even on bits 15 to 0, a carry into the exponent
                      gives infinity by itself
====================  =======================================================

The ring carries only canonical NaN, normal numbers, zeros and infinities, so the
BF16 rounding needs no special case. 0x7FC00000 rounds to 0x7FC0 and infinity to
0x7F80.

A sum below 2^-126 arises only from a cancellation with an exponent difference
of at most one. Such a sum is exact, so flushing it before or after rounding
gives the same result. The adder splits its last stage into a wide path (one
place of normalization at most, then rounding) and a narrow path (cancellation,
exact, normalized by the leading-zero count).

5 Hold and reset
================

``hold`` stops every lane register, the drain included, so a hold is a pure
stall. Every data register sits behind a clock gate whose enable contains
``!hold``, and the control flops (valids, flags, counters) sit behind one gate
per lane that is enabled by ``!hold || rst``. The lane's ``result_valid`` is
gated by ``!hold`` as well, so a result is counted once however long a hold
lasts. The tile input registers load nothing while ``hold`` is high.

The tile registers ``rst`` once (``tile_rst``) and drives its lanes and its
control flops with it. Reset clears every valid, flag and counter, so a wave
in progress is dropped and nothing is delivered from it. Data registers are not
reset. An operation offered in the first cycle with ``rst`` low is dropped. The
first operation may be offered in the second cycle.

6 Clock gates
=============

Every clock gate is a ``dfc_clock_gate`` with ``test_enable`` driven by
``scan_en``. The gates of one tile are listed below.

==================  =====  ====================================================
Registers           Gates  Enable
==================  =====  ====================================================
tile control        1      ``!hold || tile_rst``
tile input data     1      ``op_valid && !hold``
lane control        4      ``!hold || tile_rst``
multiply            4      ``in_valid && !hold``
addend              4      (product in stage 4, or a partial sum parked) and
                           ``!hold``
ring stages 6 to 9  16     valid of the stage before, and ``!hold``
chain stage data    2      result load, or for the lower stage a valid flit in
                           the upper stage, or for the upper stage the train of
                           flits that follows a load (``chain_active``)
==================  =====  ====================================================

The upper chain stage is clocked from a load until ``chain_in_valid`` falls,
rather than by ``chain_in_valid`` itself, so the chain input reaches only flop
inputs and never a clock gate enable. This relies on every tile of a column
loading on the same edge.

The tile contains 1,308 flops after synthesis. Four of them run on the ungated
clock, ``tile_rst``, the two chain valids and ``chain_active``, because the
chain shifts on every edge and these flops clear themselves. The other 1,304
(99.7%) are behind a gate.

7 Constraints on the inputs
===========================

The lane relies on the sequencer for the rules listed below. Each is checked by
an assertion in the RTL.

* A wave carries a multiple of four operations, at least four (``wave_length``).
* A wave has no bubbles between its first and its last operation
  (``no_bubble``).
* At least eight idle issue slots follow the last operation of a wave, so the
  next first product enters the ring at t+9 or later (``wave_gap``,
  ``no_product_in_reduction``, ``no_product_at_save``).
* A drain is never restarted before it has finished (``reduction_completes``).
* All lanes of a tile finish together (``lanes_in_lockstep``), and a result
  load finds the chain empty above the tile's lowest stage
  (``chain_free_at_load``).
* Flits arrive on ``chain_in`` only in the train that follows a load
  (``chain_in_after_load``).

The assertions of the lane and the tile are disabled until ``rst`` (``tile_rst``
in the tile) has been high for four consecutive cycles, because in simulation
every flop, the reset pipe included, starts with any value. The two guard flops
of each module serve only the assertions and are removed in synthesis.
