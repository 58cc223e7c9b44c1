=====================================
Polegate-DFC top-level units
=====================================

The top level of ``dfc_core`` issues one operation a cycle to sixteen tiles,
feeds them weights from eight SRAM macros and operands from the stash or a
gradient bank, and packs the tile results into flits for the output links.
This section describes the units ``dfc_sequencer``, ``dfc_weight_path``,
``dfc_stash`` and ``dfc_collector`` and the way ``dfc_core`` connects them.
Cycle numbers count rising edges of ``clk``. An edge "loads" a register when
the register takes a new value at that edge.

1 Operation pipeline
====================

1.1 Stages
----------

Every operation passes the stages in the table below, one stage an edge. A
forward operation of sample slot ``s`` reads activation ``x[i]`` and weight
word ``i``. A backward operation of pass ``p`` reads gradient ``dy[j]`` and
transposed word ``64p+j``.

.. list-table:: Stages of one operation
   :header-rows: 1
   :widths: 8 30 30 32

   * - Edge
     - Register loaded
     - Unit
     - Contents
   * - 0
     - issue register
     - ``dfc_sequencer``
     - valid, backward, first, last, word address, operand
   * - 1
     - address stage, and the address pins of the macros of the wave's copy
     - ``dfc_weight_path``
     - valid, backward, first, last, word address, operand
   * - 2
     - spine weight register (one per macro pair, 256 bits) and group
       register (one per macro pair)
     - ``dfc_weight_path``
     - copy select of the macro read data; valid, first, last, operand
   * - 3
     - tile input registers
     - ``dfc_tile``
     - valid, first, last, operand, 64 weight bits
   * - 4 to 5
     - BF16 multiply
     - ``dfc_lane``
     -
   * - 6 to 9
     - FP32 add ring
     - ``dfc_lane``
     -

The group register of pair ``m`` drives the four tiles ``4m`` to ``4m+3``.
Tile ``4m+k`` takes bits ``64k+63:64k`` of the pair's spine register, so lane
``16m+n`` of the core receives bits ``16n+15:16n`` of macro word ``m``.

1.2 Wave boundaries
-------------------

A wave (a forward wave or one backward pass) issues its operations on
consecutive edges without a bubble. When the last operation of a wave is
loaded into the issue register at edge ``T``, the next wave's first operation
is loaded at edge ``T+9`` at the earliest, so exactly eight idle issue slots
separate waves that are ready. Only edges without the credit hold count as
slots. At full rate with no update traffic a sample takes 256 + 256 issue
cycles and five gaps of eight, 552 cycles.

With the lanes of this revision, the tiles load the results of that wave at
edge ``T+17``, and the collector puts flit 0 of the result vector into the
push register at edge ``T+26`` and flit 31 at edge ``T+57``.

2 Credit hold
=============

2.1 Hold path
-------------

The hold freezes the whole operation pipeline while the output link of the
running wave has no credit. The running wave is the one whose operations are
being issued or still sit in the issue register, the address stage or the
group registers (status bit ``STATUS.wave open``). Its direction selects the
link: ``u_fwd_tx`` for a forward wave, ``u_grad_tx`` for a backward pass.

The table below gives the edges of the hold path. Edge ``c`` is the edge at
which the credit count of that link becomes zero.

.. list-table:: Hold path
   :header-rows: 1
   :widths: 12 30 58

   * - Edge
     - Register
     - Effect
   * - ``c``
     - credit counter in ``dfc_link_tx``
     - count becomes 0
   * - ``c+1``
     - ``credit_empty`` in ``dfc_link_tx``
     - set to 1
   * - ``c+2``
     - ``hold`` and ``hold_group[3:0]`` in ``dfc_sequencer``
     - set to 1 when the wave is running
   * - ``c+3``
     - every stage from the issue register to the lane ring
     - first edge that loads nothing: the tile input registers, the lanes,
       the issue register, the address stage, the spine and group registers
       keep their values, and the weight macros are not enabled

``hold`` drives the sequencer and the address stage of the weight path.
``hold_group[m]`` is a copy loaded from the same input, placed for macro pair
``m``, and drives the ``hold`` pins of the pair's four tiles and the load
enables of the pair's spine and group registers. The result chains and the collector do not stop for the
hold.

Release follows the same path. When the credit count becomes non-zero at edge
``r``, ``credit_empty`` falls at ``r+1`` and ``hold`` at ``r+2``. The edge
``r+3`` is the first at which every stage loads again. The count of held
cycles is ``HOLD_CYCLES``.

2.2 Weight re-read
------------------

A weight macro's read data is undefined after a cycle in which its enable was
low, and a held pipeline keeps the enable low. The address stage holds the
address that the macros captured last, so in the last held cycle (``hold`` 1
and ``credit_empty`` already 0, the cycle between ``r+1`` and ``r+2``) the
macros of the running copy are enabled again with that address. The read data
is then valid when the spine register loads it at ``r+3``. A hold of one cycle
re-reads at its only held edge. No re-read happens when the address stage
holds no operation.

The macro enables are registered and planned one cycle ahead (section 7), so
the last held cycle must be known one cycle before it. ``credit_empty`` takes
``credits == 0`` at every edge, so the sequencer passes the next value of the
running link's ``credit_empty`` to the weight path (``release_next``) together
with the next value of ``hold`` (``hold_next``).

This was checked in simulation with a macro model whose output turns to a
fixed wrong pattern after every cycle with the enable low. With credits
withheld in mid-wave on either link, every result matched the model of the
numerics, and removing the re-read made forward results wrong.

2.3 Assertions
--------------

``dfc_core`` carries two assertions on the hold path. ``hold_within_three_cycles``
requires every ``hold_group`` bit to be 1 at ``c+3`` when the credit count of
the running wave's link was 0 after edge ``c`` and the wave was still running
at ``c+2``. ``release_within_three_cycles`` requires every bit to be 0 at
``c+3`` when the count was non-zero after ``c``. A hold path made one edge
longer fails them.

3 Wave scheduling
=================

3.1 Launch
----------

The sequencer launches the next wave while no wave is issuing and none is
launched. A launch reserves 32 entries in the output queue of its direction
and passes the wave's direction, slot and pass to the collector. The choice
follows these rules, in this order:

#. No wave is launched while ``CTRL.run`` is 0. A wave that is already
   launched still runs, and the remaining passes of a started backward sample
   wait like any other wave.
#. A backward pass is launched when the oldest full gradient bank has passes
   left and ``u_grad_tx`` reports room for 32 flits.
#. Otherwise a forward wave is launched when the next sample in arrival order
   has all 256 activations in the stash and ``u_fwd_tx`` reports room.
#. No wave that would open a weight copy is launched while a completed update
   word for that copy waits. This holds for forward waves and for pass 0 of a
   backward sample, and it also holds back a forward wave in a cycle in which
   a backward pass is ready but waits for the word. The word is written first.
   After a wave on the same copy this delays the launch by three cycles at
   most, which the eight idle slots absorb.

The four passes of a backward sample launch in order 0 to 3. Forward waves may
run between them while ``u_grad_tx`` has no room. A sample's forward wave and
the passes of the next backward sample wait for the backward sample in
progress to finish.

3.2 Issue
---------

The first operation of a launched wave is loaded into the issue register at
the first edge that has eight idle slots behind the previous wave and, for a
forward wave, its first stash word ready. From an idle pipeline a forward wave
reaches the issue register four edges after its launch and a backward pass one
edge after.

When the last operation of pass 3 is loaded into the issue register at edge
``T`` and the collector has read the mask of pass 3, the backward sample is
finished. The sequencer loads ``done_valid`` with the slot and bank for
``dfc_update`` at edge ``T+1``, or later if the mask reads are still running.

4 Stash
=======

4.1 Layout and packing
----------------------

Slot ``s`` lives in stash macro ``s/4``. Word ``64(s mod 4) + i/4`` holds
``{x[i+3], x[i+2], x[i+1], x[i]}`` for ``i`` a multiple of four. Two forward
flits make one word. The even flit waits in a half register, and the odd flit
completes the word into a pending write register.

4.2 Admission
-------------

A sample is admitted to a stash slot when its first flit is taken from
``u_fwd_rx``. The slot is the receiver's expected slot, and the first flit is
taken only while that slot is free, so at most 16 samples are in flight. A
slot is freed by ``dfc_update`` (``slot_free_valid``).

4.3 Arbitration
---------------

Each stash macro serves one access a cycle. The requesters of one macro are
served in the priority order of the table below. Requests to different macros
are served in the same cycle.

.. list-table:: Stash priority, per macro and cycle
   :header-rows: 1
   :widths: 10 30 60

   * - Priority
     - Requester
     - A request that loses
   * - 1
     - forward wave prefetch read
     - never loses
   * - 2
     - arrival write of the pending word
     - the word stays pending, and the next odd flit is not taken
   * - 3
     - collector mask read
     - the request stays and is served in a later cycle
   * - 4
     - ``dfc_update`` read (``stash_req``)
     - ``stash_grant`` stays 0 and the request stays

Read data of a granted request is available the cycle after the grant and is
captured into flops in that cycle, by the prefetch queue, the collector or
``dfc_update``. The collector registers only the exponent fields and tests them
for zero in the next cycle.

A read and a write never meet on one word. A forward wave reads a slot only
after every word of it has been written, and the mask and update reads read
slots whose forward wave has run, which are not written again until they are
freed.

4.4 Operand prefetch
--------------------

A forward wave's launch starts a prefetch of the slot's 64 words into a
two-entry queue. The queue head is a fixed register, so the sequencer's operand
select is driven from flops. The sequencer takes one word every four operations. A read
is requested while fewer than two words are buffered or in flight, so the
buffer refills one word every four cycles and never runs empty while the
wave issues.

5 Gradient banks
================

Two banks of 64 BF16 gradients are held in flops, each 32-bit entry behind its
own clock gate. Backward vectors from ``u_grad_rx`` fill the banks
alternately. The first flit of a vector is taken only while the next bank is
free, and flit ``k`` is written to entry ``k`` (``dy[2k]`` in bits 15:0). A
bank becomes full with flit 31 and is then the source of the next backward
sample. Backward samples use the banks in the order in which they filled. A
bank stays in use until ``dfc_update`` frees it (``bank_free_valid``).

Operation ``j`` of a backward pass reads ``dy[j]`` from entry ``j/2``. The
read is made one cycle ahead. A lookahead register takes ``dy[j+1]`` when
operation ``j`` is loaded into the issue register, so the issue register takes
its operand from flops through one small mux. Operation 0 takes ``dy[0]``
straight from the bank, and the lookahead index returns to 1 with the last
operation of every pass. The hold stops the lookahead register with the issue
register, and the latency at the ports is unchanged.
The read port of ``dfc_update`` returns, for beat ``b`` of bank
``bank_read_bank``, entries ``4b`` to ``4b+3``, which are ``dy[8b]`` to
``dy[8b+7]`` with the lower index in the lower bits. The read is
combinational from the bank flops.

6 Collector
===========

6.1 Result buffer
-----------------

Each of the four tile columns delivers its eight flits on eight consecutive
cycles. An entry register per column takes the chain output, and a position
counter (0 to 7) counts the flits of a vector. Position ``q`` of column ``c``
carries flit ``q mod 2`` (flit 0 is lanes 0 and 1 of the tile) of the tile in
row ``3 - q/2`` of that column, so every buffer entry has one fixed source.
Buffer entry ``f`` holds lanes ``2f`` and ``2f+1`` and is written once per
wave behind its own clock gate.

6.2 Output order and tags
-------------------------

The collector sends entries in vector order, ``f`` from 0 to 31, one a cycle,
as soon as entry ``f`` is present. Entry 0 arrives at position 6 of column 1,
so sending starts nine edges after the tiles load their results and takes 32
cycles. A forward vector goes to ``u_fwd_tx`` and a backward pass to
``u_grad_tx``. The rules for each flit are given below.

.. list-table:: Output flits
   :header-rows: 1
   :widths: 20 40 40

   * - Field
     - Forward wave
     - Backward pass ``p``
   * - data
     - each half with its sign bit set becomes ``0x0000`` when
       ``CTRL.relu_enable`` is 1
     - half ``h`` of flit ``f`` becomes ``0x0000`` when the stashed
       ``x[64p+2f+h]`` has exponent field 0
   * - tag[3:0]
     - slot
     - slot
   * - tag[4] (first)
     - flit 0
     - flit 0 of pass 0
   * - tag[5] (last)
     - flit 31
     - flit 31 of pass 3

A backward sample thus leaves as one vector of 128 flits in the order of
``dx``. ``FWD_DONE`` counts with the last flit of each forward vector and
``BWD_DONE`` with the last flit of pass 3. The send position is also kept one-hot,
and a flop marks entry 31 one send ahead, so the done pulses and the entry
clears use no index decode.

6.3 Mask reads
--------------

A backward pass's launch starts sixteen mask reads of words
``64(s mod 4) + 16p`` to ``+15`` of the sample's slot, at stash priority 3. The
collector keeps one 64-bit mask per launched wave (two in all). The reads
finish long before the pass's results arrive, because arrival writes can take
at most every second cycle of a macro and no forward wave runs during a
backward pass. A returned word is registered first and enters the mask one
cycle later.

7 Weight path and update writes
===============================

The forward macros hold word ``i`` of macro ``m`` as
``{W[16m+15][i], ..., W[16m][i]}``. The transposed macros hold word ``64p+j``
of macro ``m`` as ``{W[j][64p+16m+15], ..., W[j][64p+16m]}``.

A completed update word from ``dfc_update`` is accepted in a cycle in which
its copy is not open, and ``word_accept`` is 1 in that cycle. The accept loads
the write enable and the write address of the macro into registers beside the
spine, and the macro is written in the next cycle, with the write taking effect
at the edge that ends it. A copy that is closed in the accept cycle cannot be
read in the next, because every read comes from an operation that already keeps
the copy open. The two copies open as listed below.

.. list-table:: Open copies
   :header-rows: 1
   :widths: 25 75

   * - Copy
     - Open while
   * - forward
     - a forward wave is launched or issuing, or a forward operation is in the
       issue register or the address stage
   * - transposed
     - a backward sample has launched pass 0 and has not finished, or a
       backward operation is in the issue register or the address stage

A wave therefore reads exactly the words written up to the edge at which it is
launched. Because no wave opens a copy while a word for it waits (section 3.1),
every word completed before a wave's launch is written ahead of it and used by
it, and back-to-back waves on one copy cannot keep a word waiting. Passes 1 to
3 of a backward sample find the transposed copy open, so a word to it waits
until the sample finishes. Words of the other copy are written while a wave runs. While
``CTRL.run`` is 0 in the middle of a backward sample, the transposed copy stays
open, and a waiting word to it keeps ``upd_in_ready`` at 0.

8 Tile placement, instances and chains
======================================

8.1 Instance names
------------------

The floorplan finds the instances of the table below by their master cell and
reads the index from the instance name.

.. list-table:: Instances in ``dfc_core``
   :header-rows: 1
   :widths: 45 25 30

   * - Hierarchical name
     - Master
     - Index
   * - ``u_tile_<t>``
     - ``dfc_tile``
     - tile ``t``, 0 to 15
   * - ``u_weight_path.u_forward[<m>].u_macro``
     - ``fakeram7_256x256``
     - forward macro ``m``
   * - ``u_weight_path.u_transposed[<m>].u_macro``
     - ``fakeram7_256x256``
     - transposed macro ``m``
   * - ``u_stash.u_slot_macro[<q>].u_macro``
     - ``fakeram_256x64``
     - stash macro ``q`` (slots ``4q`` to ``4q+3``)

8.2 Placement and result chains
-------------------------------

Tile ``t`` serves lanes ``4t`` to ``4t+3`` and belongs to macro pair ``t/4``.
Pairs 0 and 1 lie west of the spine, pairs 2 and 3 east, with pairs 0 and 2
to the north. The tile columns are numbered 0 to 3 from west to east and the
rows 0 to 3 from north to south. The placement is shown below.

.. list-table:: Tile at each column and row
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Row
     - Column 0 (west outer)
     - Column 1 (west inner)
     - Column 2 (east inner)
     - Column 3 (east outer)
   * - 0
     - 2
     - 0
     - 8
     - 10
   * - 1
     - 3
     - 1
     - 9
     - 11
   * - 2
     - 6
     - 4
     - 12
     - 14
   * - 3
     - 7
     - 5
     - 13
     - 15

Each column chains its results south. The row 0 tile's ``chain_in`` is tied
to 0, each tile feeds the one below it, and the row 3 tile's ``chain_out``
enters the collector as column ``c``. The tile scan chains run the same way:
``scan_in[8c+k]`` enters chain ``k`` of the row 0 tile and each tile's
``scan_out`` feeds the tile below. The flow stitches the chain ends and the
top's own chains to ``scan_out``, which the RTL ties to 0.

9 Resets and clock gating
=========================

``rst_n`` passes ``dfc_reset_sync`` and two plain flops, so the internal
``rst`` asserts and releases on clock edges. ``presetn`` does the same on
``pclk`` into ``prst``. ``rst`` also clears the enable and write enable of
every macro, so no macro is accessed while the core is in reset. In the weight
path the enable and write enable come from registers that the first flop of the
reset pipe clears, one edge ahead of ``rst``, so the macro pins see no reset
gate. The macros
keep their contents.

Every data register of these units sits behind a ``dfc_clock_gate`` enabled by
its load strobe, OR'ed with ``rst`` where the register is reset. The valid
flops of the issue register, the address stage and the group registers sit
behind a gate enabled by ``not hold`` (or ``rst``), so they stop only for the
hold. The hold registers, counters and state flops run on ``clk``.
