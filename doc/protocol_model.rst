==============
Protocol model
==============

1 Design
========

The link protocol and the wave pipeline are model-checked in Murphi before the
sequencer's RTL is written. Two models are kept in ``model/murphi``:

* ``link.m`` is a message model of two neighbouring cores with their credit
  links, receive buffers, stash slots, gradient banks, output queues, wave
  scheduling and region reset.
* ``pipeline.m`` is a cycle model of one core's issue pipeline, the credit
  hold, the weight macro read and the lane's add ring with its drain.

Both are checked with Rumur by ``make model``. The generated C is compiled with
``cc -O2 -mcx16`` and each verifier runs with four threads and a limit of five
minutes. A model passes only when the search completes without error. An
error, a deadlock, a search that stops early or the time limit fails the
target. ``make model-bug`` builds each model again with one known fault
switched on and fails unless every fault is reported.

Each model is cut to small sizes, chosen in sections 2.2 and 3.2. A message that a state does not expect is an error in both models.

2 Message model
===============

2.1 Contents
------------

Core A lies west of core B. The model holds the six links below. The outer
partners are simple: the west partner sends forward samples whenever it has a
credit and fewer than two samples in flight, and takes gradients at once, and the east partner takes forward results
at once and answers each complete result vector with a gradient vector. Both
check the order of what they receive.

The links of the model are listed below.

=========  ==========================  ====================================
Link       Direction                   Modelled as
=========  ==========================  ====================================
W to A     ``fwd_in`` of A             credits, receive buffer
A to B     ``fwd_out`` of A            credits, flits and credits in flight
B to E     ``fwd_out`` of B            credits, partner takes at once
E to B     ``grad_in`` of B            credits, receive buffer
B to A     ``grad_out`` of B           credits, flits and credits in flight
A to W     ``grad_out`` of A           credits, partner takes at once
=========  ==========================  ====================================

Each core holds a forward and a gradient receive buffer, the stash slots, the
gradient banks, one output queue for each direction with its reservation
count, the sequencer's open wave and the collector. The rules follow the
plan:

* A forward vector is admitted to the slot of its sample number when its first
  flit reaches the head of the receive buffer and the slot is free. Every flit
  then moves into the slot at once.
* A gradient vector takes the lowest free bank with its first flit, and every
  flit moves into the bank at once.
* A wave is ready when its whole input is stored and its output queue has room
  for all its results after the flits stored and reserved. A backward wave is
  chosen first. Starting a wave reserves the room.
* An open wave issues only while its output link has a credit (the credit
  hold). Its results then pass the collector into the reserved room.
* A backward wave frees its bank and the sample's stash slot when its results
  have passed the collector.
* A region reset holds both cores and both partners. Each of the four leaves
  reset on its own, in any order, within 15 cycles of each other. A sender
  counts a credit pulse only in a cycle with ``rst`` low, and ``rst`` falls at
  edge 4, or edge 5 when the reset synchronizer resolves late (Polegate-DFC
  Specification, section 7.2). A receiver's first pulse comes at its own edge
  20, so with at most 15 cycles between the releases it always finds the
  sender out of reset, and each sender holds exactly the depth once granted.

2.2 Sizes
---------

The sizes below are the smallest at which a vector meets a busy slot, bank,
queue or link. The deadlock of review R3 needs four slots (section 4.2), a size
at which the search of the fixed design does not complete within the limit.

=====================  ==============  ===========  ================================================
Item                   Design          Model        Reason
=====================  ==============  ===========  ================================================
receive buffer         48 flits        2 flits      holds one whole vector, so a vector can wait
                                                    in the buffer while its slot or bank is busy
vector                 32 or 128       2 flits      a vector can be split between wire, buffer
                       flits                        and stash
output queue           64 flits        2 flits      a reservation competes with stored results
room per wave          32 flits        2 flits      equal to one vector
stash slots            16              2            two samples in flight, so a slot is reused
                                                    (4 in the R3 fault run, section 4.2)
gradient banks         2               2            as designed
sample tag             slot number     0 to 1       the tag is the slot number in both
backward passes        4               1            the passes of a sample form one wave here
west partner           core            source       at most 2 samples in flight, as many as
                                                    the stash of A holds
=====================  ==============  ===========  ================================================

2.3 Left out
------------

The message model leaves out the following, each covered elsewhere or argued
below.

* Time. Latencies appear only as orderings, so every interleaving of the
  events is covered, including any credit round trip.
* The update push. Slots and banks are freed as with pushing disabled. With
  pushing enabled a slot of B can stay busy after A has freed the same sample,
  so the forward buffer of B can wait for ``upd_out_ready``. That is a stall
  that lasts as long as the update engine withholds ``upd_out_ready``, not a
  cycle in the protocol.
* The four backward passes, which reserve room pass by pass. The model treats
  a sample's passes as one wave, so a forward wave started between two passes
  is not covered.
* The collector's timing. The collector is assumed empty before the next wave's
  results, because it moves 32 flits in 32 cycles and the shortest wave is 64
  operations.
* A reset in mid-traffic. A region reset clears both cores, both partners and
  all links, so it returns to the state in which the model starts, and every
  release order from there is checked. A rule that resets from every state
  would hide deadlocks from the search, so it is not added.
* ``CTRL.run``, the APB side and data values.

2.4 Properties
--------------

The properties below are checked in every reachable state.

=========================  ==================================================================
Property                   Check
=========================  ==================================================================
credits conserved          on every link, sender credits + flits in flight + buffer occupancy
                           + credits in flight + credits not yet granted = depth
buffer never overflows     a flit arriving at a full receive buffer is an error
no flit lost or            every receiver and both partners expect the next sample number and
duplicated, order          flit index, and any other flit is an error. Gradients return to
                           the west partner in forward order
queue room owned once      reserved room equals the open wave's results plus the collector's
slot owned once            a slot holds only a sample whose number selects it
bank owned once            no two busy banks hold the same sample, a bank in use belongs to
                           the results in the collector, and a busy bank's sample still owns
                           its slot
expected messages          a gradient for a sample that has not gone forward, a credit beyond
                           the depth and a flit into a receiver in reset are errors
deadlock freedom           Rumur reports a state from which no rule leads elsewhere
=========================  ==================================================================

3 Pipeline model
================

3.1 Contents
------------

The model advances one clock edge per rule. At each edge the credit count of
the running wave's output link may become zero or not, and a wave may start
when the issue gap allows it. The registers below are modelled.

=========  ===========================================================================
Stage      Registers
=========  ===========================================================================
c+1, c+2   ``credit_empty`` in the link controller, ``hold_spine`` in the spine
0          issue register (valid, first, last, operation)
1          macro address (valid, operation), the macro's captured address and whether
           its output is defined
2          spine weight and group operand registers
3          tile input registers
4, 5       multiplier
6 to 9     add ring, zero injection count, drain step, two reduction holding registers
=========  ===========================================================================

A data stage loads only with a valid operation, and a valid flop loads on every
edge that is not held. When ``hold_spine`` is set, stages 0 to 9 and the drain
keep their contents. The macro's enable is low during a hold. On the last held
edge, recognized by ``hold_spine`` set and ``credit_empty`` clear, the macro
reads the address held in stage 1 again, so the spine register takes a defined
word on the first edge after release.

A wave's last product enters the ring at t. The drain then runs on its own
enable in every cycle that is not held.

=====  ============================================================
Cycle  Adder action
=====  ============================================================
t+1    s0 leaves the ring into holding register A
t+2    s0 + s1 enters
t+3    s2 leaves the ring into holding register B
t+4    s2 + s3 enters
t+6    s0 + s1 leaves into holding register A
t+8    (s0 + s1) + (s2 + s3) enters
t+9    earliest first product of the next wave
t+12   the sum leaves for rounding
=====  ============================================================

3.2 Sizes
---------

A wave has eight operations, the fewest that give every partial sum a product
with zero injection and one through the feedback. Wave numbers run modulo two,
enough to tell a wave from the one before. The credit count is chosen freely
at every edge, so holds of every length start at every position of a wave and
of its drain. The idle gap is the plan's eight slots.

3.3 Left out
------------

The model replaces values by the set of products in each sum, so rounding and
the numerics are not checked here. It leaves out the result chain and the
collector after the ring, the update writes into the weight macros, reset, and
the difference between forward and backward operands, which share the
pipeline.

3.4 Properties
--------------

The properties below are checked at every edge.

============================  ===============================================================
Property                      Check
============================  ===============================================================
hold within three cycles      a credit count of zero at c means the tiles load nothing at c+3
weight paired with operand    every valid tile input register holds the weight of its own
                              operation, and the weight is defined
product enters exactly once   a product entering the ring a second time is an error, and an
                              operation occupies one stage at a time
right partial sum             product n joins only products with the same n mod 4
no partial sum dropped        a valid sum leaving the ring must be used by the feedback, a
                              holding register or the result
reduction order               the reduction takes s0, s1, s2 and s3 in that order and adds
                              ((s0+s1)+(s2+s3))
started reduction completes   the sum leaves after exactly 12 cycles that are not held and
                              holds every product of its wave
no collision in the adder     a product and a reduction addition never enter together
============================  ===============================================================

4 Results
=========

4.1 Models
----------

The runs of ``make model`` below used four threads.

==============  ==========  ===========  ==========  ========
Model           States      Rules fired  Time        Result
==============  ==========  ===========  ==========  ========
``link.m``      840,928     4,881,768    12 s        no error
``pipeline.m``  1,488       3,152        below 1 s   no error
==============  ==========  ===========  ==========  ========

Two further runs of the message model were made by hand. With the west partner
allowed three samples in flight, so that a forward vector also waits in the
receive buffer of A for its slot, the search completed without error
(2,547,572 states, 190 s on one thread). It was also run with four stash slots, the size at which the
deadlock of review R3 becomes possible (section 4.2). That search did not
complete within the five-minute limit. It had explored about 12.9 million states
without error when it stopped, so the fixed design is checked completely only
at two slots.

4.2 Known faults
----------------

Each fault below is a switch in the model source. ``make model-bug`` turns on
one at a time and requires the error shown.

================  ====================================================  ========================================
Run               Fault                                                 Reported
================  ====================================================  ========================================
``link_r3``       waves stream their input from the receive buffer,     deadlock
                  which drains only into an open wave of its
                  direction (review R3), four stash slots
``link_r4``       a receiver grants credits before its partner          credits conserved on every link
                  leaves reset (review R4)
``pipeline_r1``   the re-read before release uses the issue             weight paired with the wrong operand
                  register's address instead of stage 1's (review R1)
``pipeline_r2``   the ring and its drain advance only with a valid      drain does not run its twelve cycles
                  product (review R2)
``pipeline_r7``   valid flops are clock-gated by their incoming         an operation occupies two stages
                  valid (review R7)
``pipeline_gap``  seven idle issue slots between waves instead of       product and reduction enter the adder
                  eight                                                 together
================  ====================================================  ========================================

The output of the run was:

.. code-block:: text

   model-bug link_r3: caught, deadlock, trace of 92 rules, 2916176 states, 18742216 rules fired in 55s.
   model-bug link_r4: caught, invariant "credits conserved on every link" failed, trace of 2 rules, 8 states, 8 rules fired in 0s.
   model-bug pipeline_r1: caught, invariant "every issued operation is paired with its own weight at the tiles" failed, trace of 8 rules, 68 states, 89 rules fired in 0s.
   model-bug pipeline_r2: caught, invariant "a drain runs for exactly its twelve cycles" failed, trace of 15 rules, 152 states, 297 rules fired in 0s.
   model-bug pipeline_r7: caught, invariant "an operation occupies one stage at a time" failed, trace of 10 rules, 108 states, 201 rules fired in 0s.
   model-bug pipeline_gap: caught, product and reduction enter the adder together, trace of 22 rules, 222 states, 398 rules fired in 0s.

The R3 deadlock takes a trace of 92 rules. In its last state the forward wave
of A for sample 3 has its whole input but no credit, because the forward
buffer of B holds the two result flits of sample 2. The backward wave of B for
sample 1 has its whole input but no credit, because the gradient buffer of A
holds the two gradient flits of sample 0. Neither buffer drains, since each
waits for a wave of its own direction. The same faulty search with three slots,
run by hand, completes without a deadlock (3,274,820 states): the cycle needs four samples in the stash of A,
two on the way back (one in its gradient buffer, one in the backward wave of
B) and two on the way out (one in the forward buffer of B, one in the forward
wave of A).

5 Test cases
============

Each counterexample becomes a case of the top-level testbench.

========================  ==========================================================================
Case                      Description
========================  ==========================================================================
``credit_crossing``       Four samples in flight between two core models, with the forward credits
                          of A and the gradient credits of B withheld together. Both must progress.
``reset_release_skew``    Region reset with each partner released up to 16 cycles after the core.
                          Every sender must hold exactly the depth in credits once granted.
``hold_reread``           Credit holds of one cycle and longer at every position of a wave. Results
                          must match the model bit for bit.
``drain_on_bubbles``      One sample followed by idle cycles. Every result must leave.
``bubble_after_each_op``  A bubble in every stage after each operation. Every product enters once.
``minimum_gap``           Waves back to back at the earliest start (t+9), with a hold during the
                          drain. Results must match the model.
========================  ==========================================================================

6 Decisions
===========

The plan left the following open. The models use these rules, and the RTL
follows them.

* A vector whose stash slot is still busy, or whose gradients find both banks
  busy, waits in the receive buffer and withholds credits. The receive buffer
  therefore does not drain regardless of the lanes. It drains because the
  upstream partner keeps at most 16 samples in flight (Polegate-DFC Integration
  Notes, section 2.2): it sends the first flit of sample n+16 only after it has
  received the last ``grad_out`` flit of sample n. With pushing disabled that
  flit leaves after sample n's stash slot, the one that sample n+16 takes, has
  been freed. With pushing enabled the slot is freed when the push has sent the
  sample's activation beats, after that flit, so the first flit of sample n+16
  can wait in the receive buffer for the push (section 2.3).
* A started wave does wait for credits through the hold, though never for input
  or queue room. This cannot deadlock because the receive buffers drain
  independently of the waves.
* The last held edge is recognized one cycle ahead, as ``hold_spine`` set with
  ``credit_empty`` clear. On that edge the macro enable is raised and the
  macro address is driven from the stage-1 address register, not from the
  issue register, which already holds the next operation.
* The reduction needs two holding registers per lane, because each of its three
  additions combines a sum leaving the ring that cycle with one that left
  earlier (t+1, t+3, t+6).
* Zero injection covers the first four valid products after ``first``. This
  relies on waves having no internal bubbles.
* A hold also freezes the drain, so the result leaves twelve unheld cycles
  after the last product, later than t+12 when a hold falls in the drain.
* Eight idle issue slots are the minimum. With seven, the next wave's first
  product enters the adder together with the last reduction addition.
