==================
Polegate-DFC Links
==================

1 Link controllers and update port
==================================

The core has two credit link receivers (``u_fwd_rx`` on ``fwd_in`` and
``u_grad_rx`` on ``grad_in``, both ``dfc_link_rx``), two senders (``u_fwd_tx`` on
``fwd_out`` and ``u_grad_tx`` on ``grad_out``, both ``dfc_link_tx``) and the
update port (``u_update``, ``dfc_update``). All of them run on ``clk`` and are
reset by ``rst``, which asserts and releases synchronously. Every port input
enters a register first and every port output comes from a flop. The one
exception is ``upd_out_ready``, because a valid/ready port must change its beat
in the cycle after the beat is taken, and a registered ready would be seen one
cycle too late. It reaches only the load enables of the two entries of the push
output buffer (section 4.5), through at most two gates.

Cycle numbers below count ``clk`` cycles. Cycle n is the cycle after edge n, and
an input sampled at edge n+1 is the value it had in cycle n.

2 Receiver
==========

2.1 Buffer
----------

A receiver holds 48 flits: a head register, which drives ``flit_data``, and an
array of 47 entries. Each array entry and the head register sit behind their own
clock gate, enabled by the write that loads them. An arriving flit goes to the
head register when the buffer is empty (or the head leaves in the same cycle
with the array empty), and to the array otherwise. When the head is taken, the
oldest array entry moves into the head register. The array read uses a one-hot
read pointer, so the 47-to-1 read is an AND-OR tree driven from flops.

The latencies through a receiver are given below.

=====================================================  ==========================
Event                                                  Result
=====================================================  ==========================
flit on the link in cycle k, buffer empty              ``flit_valid`` in cycle k+2
head taken (``flit_ready``) in cycle j                 credit pulse in cycle j+1
flit with a bad tag on the link in cycle k             error pulse in cycle k+2
flit on the link in cycle k with the buffer full       error pulse in cycle k+2
=====================================================  ==========================

2.2 Credits
-----------

A receiver owes its 48 entries from reset on and returns one credit pulse a cycle
on ``*_credit`` once a start delay has run. Counting the first cycle in which
``rst`` is low as cycle 0, the initial pulses are high in cycles 16 to 63 when no
flit is taken meanwhile. Each flit taken from the head adds one credit to the
credits owed. A credit that is due in a cycle that already sends one stays owed
and leaves in a later cycle, so none is lost and the total returned after a reset
is 48 plus the number of flits taken. While ``rst`` is asserted no credit is
returned, and the owed count is set back to 48.

2.3 Vector sequence and tag checks
----------------------------------

The receiver counts the flits it stores into vectors of ``VECTOR_FLITS`` flits
(128 for ``fwd_in``, 32 for ``grad_in``) and checks each stored flit's tag
against its position. The expected slot starts at 0 after ``rst`` and increments
after each vector's last flit. The rules are given below.

===================  =========================================================
Position             The tag-order pulse is raised when
===================  =========================================================
first flit           ``tag[4]`` is 0, ``tag[5]`` is 1, or ``tag[3:0]`` is not
                     the expected slot
middle flit          ``tag[4]`` or ``tag[5]`` is 1
last flit            ``tag[4]`` is 1 or ``tag[5]`` is 0
===================  =========================================================

A vector is processed under the expected slot whatever its tags say. The head
side keeps its own copy of the count, and ``flit_slot`` and ``flit_index`` give
the expected slot and the position of the flit in the head register. Vector
boundaries follow the count and not the flags, so a flit that goes missing
shifts every later boundary, and the checks then report it.

2.4 Overrun
-----------

A flit that reaches the input register while 48 flits are stored is dropped and
raises ``error_overrun`` for one cycle. This holds even if the head is taken in
the same cycle, because the partner cannot yet hold the credit for that entry.
A dropped flit is not counted in the vector sequence.

3 Sender
========

3.1 Output queue
----------------

A sender holds up to 64 flits in a queue whose entries each sit behind a clock
gate enabled by their write. The collector pushes one flit a cycle on
``push_*``, and a push is always accepted. A flit is sent when the queue is not
empty and the credit count is above 0. The link output register takes the head
of the queue through a one-hot read pointer, and ``link_valid`` is 1 for exactly
the cycles in which a flit is on the link.

The latencies through a sender are given below.

=============================================  ================================
Event                                          Result
=============================================  ================================
push in cycle p, queue empty, credits above 0  ``link_valid`` in cycle p+2
credit pulse in cycle q, flit waiting, no      ``link_valid`` in cycle q+3
credit held
=============================================  ================================

3.2 Reservation and room
------------------------

A wave reserves room for its 32 result flits before it starts, with a one-cycle
``reserve`` pulse. The sender keeps one count of stored flits plus reserved
flits not yet pushed. A reservation adds 32, a send subtracts 1, and a push
leaves the count unchanged because it turns a reserved entry into a stored one.
Every push must therefore be covered by a reservation. ``room`` is a flop that
is 1 when the count after the current edge is at most 32, so a reservation in
cycle r is already reflected in ``room`` in cycle r+1 and two reservations can
never overfill the queue. ``room`` is 1 during and after ``rst``.

3.3 Credits and the hold path
-----------------------------

The credit count is 0 after ``rst``. Each pulse on ``*_credit`` enters a
register, is counted at the next edge and pays for a flit from the cycle after
that. The count can hold 63, and a partner grants at most 48. ``credits``
shows the count for ``STATUS``.

``credit_empty`` is a flop that takes ``credits == 0`` at every edge, and is 1
during ``rst``. It is the second stage of the credit hold, and its timing is
part of the three-cycle rule given below.

=======  ======================================================================
Edge     Hold path
=======  ======================================================================
c        the credit count becomes 0
c+1      ``credit_empty`` rises
c+2      the sequencer's spine register ``hold_spine`` rises
c+3      the tile registers load nothing
=======  ======================================================================

Release takes the same path. A credit counted at edge c clears
``credit_empty`` at edge c+1.

4 Update port
=============

4.1 Beat input
--------------

A beat on ``upd_in`` is taken at an edge where ``upd_in_valid`` and
``upd_in_ready`` were both 1. It enters a register and is merged at the next
edge. The address is ``{copy, macro[1:0], word[7:0], half}``.

4.2 Beat merging
----------------

A half-0 beat is held in the first-half register. A half-1 beat with the same
copy, macro and word completes the word, which then waits in place for the weight
path. The first-half register and a second 128-bit register together form the
waiting word, so a completed word costs no copy. The cases are given below.

==============================================  ================================
Beat                                            Outcome
==============================================  ================================
half 0, nothing held                            held
half 0, a half 0 held                           replaces the held one, error
half 1 matching the held half 0                 word complete
half 1, nothing held                            dropped, error
half 1 not matching the held half 0             dropped, error, the half 0 stays
==============================================  ================================

Each error is a one-cycle pulse on ``error_beat_order`` in the cycle after the
beat was merged.

4.3 Ready
---------

``upd_in_ready`` is a flop. It is 0 while a completed word waits, and it also
falls for one cycle after every half-1 beat taken, so no beat can reach the
first-half register while the word that shares it waits. The timing is given
below.

================================================  ==============================
Event                                             ``upd_in_ready``
================================================  ==============================
half-1 beat taken at edge e                       0 in cycle e
that beat completes the word                      stays 0 until the word is
                                                  written
that beat is dropped                              1 again in cycle e+1
``word_accept`` in cycle k                        1 in cycle k+1
``rst`` asserted                                  0
first edge that samples ``rst`` low               1 after that edge
================================================  ==============================

A word therefore takes at least four cycles on ``upd_in`` (half 0, half 1, the
merge and the accept). The weight path registers the accepted write and writes
the macro in the cycle after ``word_accept``, the cycle in which
``upd_in_ready`` rises. Words are written in the order in which they complete.

4.4 Push engine
---------------

The sequencer reports each finished backward wave with a ``done_valid`` pulse
carrying its stash slot and gradient bank. The pulse enters a queue of two
samples, which is enough because a finished sample keeps its bank until it is
pushed and there are two banks. ``push_enable`` is sampled with the pulse. The
engine serves the queue in order.

For a sample with push enabled the engine loads 8 gradient beats and then 32
activation beats into the output register, as given below.

==========  ==========  ======================  ===============================
Beats       ``tag[9]``  Data                    Source
==========  ==========  ======================  ===============================
0 to 7      0           dy[8b] to dy[8b+7]      gradient bank, read in the
                                                cycle of the load
0 to 31     1           x[8b] to x[8b+7]        stash words 2b and 2b+1
==========  ==========  ======================  ===============================

The tag is ``{kind, slot[3:0], beat[4:0]}``, and the lower index of every pair
lies in the lower bits. The stash is read one 64-bit word (four activations) at
a time at the lowest stash priority. Two words are assembled into a beat, and a
word is requested only when the assembly register has a free half for it,
because stash data arrives the cycle after the grant without a stall. Stash
reads start as soon as the sample reaches the head of the queue and overlap the
gradient beats. With the stash free, an activation beat is ready every four
cycles, so a sample's push takes about 130 cycles from its first beat to its last.

The bank is freed (``bank_free_valid`` pulse) in the cycle after the 8th
gradient beat is loaded into the push output buffer, and the slot
(``slot_free_valid`` pulse) in the cycle after the 32nd activation beat is. The
data are then held in the buffer, so the sequencer may reuse the bank and the
slot at once.
A sample queued with push disabled produces no beats, and both pulses come
together in the cycle after it reaches the head of the queue, which is the
second cycle after its done pulse when the queue is empty.

4.5 Push output buffer
----------------------

The push output buffer has two entries, the output register, which drives
``upd_out_valid``, ``upd_out_data`` and ``upd_out_tag``, and a skid register
behind it. The engine loads a beat whenever the skid register is empty, so its
decisions come from flops and never from ``upd_out_ready``. The loads at each
edge are given below.

======================================  ========================================
Case at the edge                        Loads
======================================  ========================================
output register empty, or its beat      output register takes the skid beat if
taken                                   there is one, else the engine's beat
output beat not taken                   output register holds, the engine's
                                        beat goes to the skid register
======================================  ========================================

A beat that is not taken stays unchanged with ``upd_out_valid`` 1 until
``upd_out_ready`` is 1, and no beat is lost or sent twice. With
``upd_out_ready`` held at 1 one beat leaves every cycle that the engine has one.
``upd_out_valid`` falls after the last beat is taken.

5 Reset of ``clk`` alone
========================

``rst`` clears every control flop of the link controllers and the update port.
The behaviour at each port is given below.

===============  ================================  ================================
Port             While ``rst`` is asserted         After ``rst`` falls
===============  ================================  ================================
``fwd_in``,      flits ignored, buffer emptied,    flits accepted from cycle 0,
``grad_in``      no credit pulse                   48 credits from cycle 16,
                                                   expected slot 0
``fwd_out``,     ``link_valid`` 0, queue emptied,  credit count 0, ``room`` 1,
``grad_out``     credits ignored and cleared       ``credit_empty`` 1 until a
                                                   credit is counted
``upd_in``       ``upd_in_ready`` 0, held half 0   ``upd_in_ready`` 1 from
                 and waiting word discarded        cycle 1
``upd_out``      ``upd_out_valid`` 0, queued       pushes only for samples that
                 samples dropped                   finish after the reset
===============  ================================  ================================

A beat taken at the edge that first samples ``rst`` high is discarded as well.
After a reset the update engine must resend its last completed word and any word
whose half 0 it had sent, because the core cannot tell which of them were
written. A half-1 beat that arrives after the reset without its half 0 is a lone
half 1 and is dropped with an error. Writing a word twice is harmless.
