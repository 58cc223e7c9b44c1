======================
Polegate-DFC Interface
======================

1 Ports
=======

The core has four credit links to its west and east neighbours, an update port
each way to the update engine, an APB slave for configuration, and the clock,
reset and scan pins. Each input except ``upd_out_ready`` goes straight into a
plain register and each output comes straight from a flop, so each port path
ends at one register inside the core. ``upd_out_ready`` reaches two clock-gate
enables through at most two gates (Polegate-DFC Links, section 4.5). The APB outputs come from ``pclk`` flops, all other clocked ports
belong to ``clk``.

1.1 Port table
--------------

The ports are listed below. The budget is the external delay of the
specification in the ``func`` mode, as the largest value (the smallest is 0 ps),
applied on both inputs and outputs of the group.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 8 10 47

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock, 889 ps
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - region reset, active low
   * - ``pclk``
     - in
     - 1
     -
     -
     - APB clock, 5 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     -
     - APB reset, active low
   * - ``scan_en``
     - in
     - 1
     -
     - constant
     - scan shift enable, test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     -
     - constant
     - test mode, passes both resets straight through their synchronizers
   * - ``scan_in``
     - in
     - 41
     - shift
     - 5 ns
     - chain inputs: [31:0] tile columns (column c, chain k at 8c+k),
       [39:32] top ``clk`` chains, [40] ``pclk`` chain
   * - ``scan_out``
     - out
     - 41
     - shift
     - 5 ns
     - chain outputs, numbered as ``scan_in``
   * - ``fwd_in_valid``
     - in
     - 1
     - clk
     - 355 ps
     - a forward flit from upstream (west) is on the link
   * - ``fwd_in_data``
     - in
     - 32
     - clk
     - 355 ps
     - two BF16 activations
   * - ``fwd_in_tag``
     - in
     - 6
     - clk
     - 355 ps
     - slot, first and last flags
   * - ``fwd_in_credit``
     - out
     - 1
     - clk
     - 355 ps
     - one pulse frees one entry of the forward receive buffer
   * - ``grad_out_valid``
     - out
     - 1
     - clk
     - 355 ps
     - a gradient flit to upstream (west) is on the link
   * - ``grad_out_data``
     - out
     - 32
     - clk
     - 355 ps
     - two BF16 input gradients
   * - ``grad_out_tag``
     - out
     - 6
     - clk
     - 355 ps
     - slot, first and last flags
   * - ``grad_out_credit``
     - in
     - 1
     - clk
     - 355 ps
     - one credit from the upstream receiver
   * - ``fwd_out_valid``
     - out
     - 1
     - clk
     - 355 ps
     - a forward result flit to downstream (east) is on the link
   * - ``fwd_out_data``
     - out
     - 32
     - clk
     - 355 ps
     - two BF16 results
   * - ``fwd_out_tag``
     - out
     - 6
     - clk
     - 355 ps
     - slot, first and last flags
   * - ``fwd_out_credit``
     - in
     - 1
     - clk
     - 355 ps
     - one credit from the downstream receiver
   * - ``grad_in_valid``
     - in
     - 1
     - clk
     - 355 ps
     - a gradient flit from downstream (east) is on the link
   * - ``grad_in_data``
     - in
     - 32
     - clk
     - 355 ps
     - two BF16 gradients
   * - ``grad_in_tag``
     - in
     - 6
     - clk
     - 355 ps
     - slot, first and last flags
   * - ``grad_in_credit``
     - out
     - 1
     - clk
     - 355 ps
     - one pulse frees one entry of the gradient receive buffer
   * - ``upd_in_valid``
     - in
     - 1
     - clk
     - 445 ps
     - a weight write beat is offered
   * - ``upd_in_data``
     - in
     - 128
     - clk
     - 445 ps
     - one half of a 256-bit weight word
   * - ``upd_in_addr``
     - in
     - 12
     - clk
     - 445 ps
     - {copy, macro[1:0], word[7:0], half}
   * - ``upd_in_ready``
     - out
     - 1
     - clk
     - 445 ps
     - the core takes a beat at an edge where valid and ready are both 1
   * - ``upd_out_valid``
     - out
     - 1
     - clk
     - 445 ps
     - a push beat is offered
   * - ``upd_out_data``
     - out
     - 128
     - clk
     - 445 ps
     - eight BF16 gradients or activations
   * - ``upd_out_tag``
     - out
     - 10
     - clk
     - 445 ps
     - {kind, slot[3:0], beat[4:0]}
   * - ``upd_out_ready``
     - in
     - 1
     - clk
     - 445 ps
     - the engine takes a beat at an edge where valid and ready are both 1
   * - ``apb_psel``
     - in
     - 1
     - pclk
     - 2.5 ns
     - APB3 select
   * - ``apb_penable``
     - in
     - 1
     - pclk
     - 2.5 ns
     - APB3 access phase
   * - ``apb_pwrite``
     - in
     - 1
     - pclk
     - 2.5 ns
     - 1 for a write
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - 2.5 ns
     - byte address, word aligned
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - 2.5 ns
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - 2.5 ns
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - 2.5 ns
     - ends the access
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - 2.5 ns
     - the access failed, valid with ``apb_pready``

``scan_en`` and ``test_mode`` are constant within a mode and are set by case
analysis in each mode's constraints (both 0 in ``func``, both 1 in ``shift``).
Capture cycles run at the shift clock with ``scan_en`` low, and ``scan_en``
changes only while the clocks are stopped. ``rst_n`` and ``presetn`` reach only
their reset synchronizers.

1.2 Drivers and loads
---------------------

The specification takes each input as driven by an ASAP7 ``BUFx4_ASAP7_75t_R``
of the neighbour, clock inputs included, and each output as loaded with 10 fF of
wire plus the input of one ``BUFx4_ASAP7_75t_R`` (about 0.5 fF in the kit). The
link partners, the update engine and the APB master are blocks placed beside
the core, so each port faces a registered port of a similar block across a
short wire. A four-times buffer is the port buffer such a block has, strong
enough for the wire and small enough that the budgets are not met by an
unrealistic drive.

2 Links
=======

2.1 Flits
---------

A flit is one transfer on a link, in one cycle with ``*_valid`` set. Its fields
are given below.

===============  ================================================================
Bits             Content
===============  ================================================================
data[15:0]       the BF16 value with the lower index
data[31:16]      the BF16 value with the next index
tag[3:0]         sample slot, the sample number mod 16
tag[4]           first flit of a vector
tag[5]           last flit of a vector
===============  ================================================================

Samples are numbered in the order in which they arrive forward. The vectors on
each link are listed below. Flit f of a vector carries values 2f and 2f+1.

============  =======  ===============  ==========================================
Link          Flits    Values           Order
============  =======  ===============  ==========================================
``fwd_in``    128      x[0..255]        the next slot in sequence
``fwd_out``   32       y[0..63]         in the order the samples went forward
``grad_in``   32       dy[0..63]        the oldest sample forward and not yet
                                        back, after its ``fwd_out`` vector
``grad_out``  128      dx[0..255]       in the order the samples went forward
============  =======  ===============  ==========================================

The flits of one vector need not be on consecutive cycles, and the vectors of
different samples never interleave on one link. A sample's gradient vector
starts only after the last flit of its ``fwd_out`` vector has left the core.

2.2 Credits
-----------

Each receiver has a buffer of 48 flits (32 plus a credit round trip of 16). A
sender may put a flit on the link only while it holds a credit, and each flit
uses one. A receiver returns one credit, as a one-cycle pulse on ``*_credit``,
for each entry it frees, at most one pulse a cycle. Credits owed in the same
cycle are returned in later cycles, so none is lost.

After ``rst`` ends, each sender starts with zero credits and each receiver owes
its 48 entries. It returns them one pulse a cycle, starting 16 cycles after
``rst`` ends, merged with the credits of entries freed meanwhile. The first pulse
therefore appears at the 20th ``clk`` edge after ``rst_n`` is first sampled high
(21st if the reset synchronizer resolves late). A sender holds at most 48 credits.

A flit that arrives while ``rst`` is asserted is ignored and earns no credit. A
flit that arrives with the buffer full is dropped and sets the overrun bit in
``ERROR``.

3 Update port
=============

3.1 Weight writes
-----------------

The update engine writes a 256-bit weight word in two beats on ``upd_in``. The
address fields are given below.

==================  ==========  =========================================================
Field               Bits        Meaning
==================  ==========  =========================================================
copy                addr[11]    0 forward copy, 1 transposed copy
macro               addr[10:9]  macro m (0 to 3) of the copy
word                addr[8:1]   word of the macro
half                addr[0]     0 carries word bits 127:0, 1 carries bits 255:128
==================  ==========  =========================================================

The word layouts are given in Polegate-DFC Specification, section 5.2. The
engine keeps valid, data and address stable until the beat is
taken. A word is sent as its half-0 beat followed by its half-1 beat with the same
copy, macro and word. Other beats may not come between them. When the half-1 beat
is taken the word is complete, ``upd_in_ready`` falls, and the word waits while
its copy is open (Polegate-DFC Specification, section 5.3). It is then accepted,
``UPD_WORDS`` counts it, and in the next cycle it is written whole and
``upd_in_ready`` rises. Words are written in the order in
which they complete. A beat sequence that breaks these rules is handled as
described in section 6.

The core writes the two copies independently. Keeping them consistent, so that a
forward wave and the backward passes see the same W, is the engine's task.

3.2 Push
--------

With ``CTRL.push_enable`` set, the core pushes, for each sample whose backward
wave has finished and in sample order, 8 gradient beats followed by 32 activation
beats on ``upd_out``. The tag fields are given below.

=========  ================  ===============================================
Field      Bits              Meaning
=========  ================  ===============================================
kind       tag[9]            0 gradient, 1 activation
slot       tag[8:5]          the sample slot
beat       tag[4:0]          beat b, 0 to 7 for gradients, 0 to 31 for
                             activations
=========  ================  ===============================================

Gradient beat b carries dy[8b] to dy[8b+7] and activation beat b carries x[8b]
to x[8b+7], the lower index in bits 15:0. The core keeps valid, data and tag
stable until the beat is taken. The gradient bank is freed after the 8th beat and
the stash slot after the 32nd. With push disabled both are freed when the
sample's pass 3 ends and nothing appears on ``upd_out``. While ``upd_out_ready``
stays low the banks stay busy, gradient flits then wait in the receive buffer and
the ``grad_in`` credits stop.

4 Registers
===========

The APB slave follows APB3 with ``pready`` and ``pslverr``. An access takes 6
``pclk`` cycles, or 7 when a synchronizer resolves late, because it crosses to
the ``clk`` domain and back through a four-phase handshake (Polegate-DFC
Registers, section 3.1), and a master must not count on a fixed number. Addresses
are byte addresses and word aligned. An access to any address not listed below
ends with ``pslverr``. No register clears on read. The registers are summarized
below, and :doc:`registers` describes each field.

=======  ===============  ======  ==========  =================================================
Addr     Name             Access  Reset       Fields
=======  ===============  ======  ==========  =================================================
0x000    ``CTRL``         RW      0x00000005  [0] run, [1] push_enable, [2] relu_enable
0x004    ``STATUS``       RO                  [4:0] stash slots in use, [6:5] gradient banks
                                              in use, [7] wave open, [8] hold,
                                              [15:10] ``fwd_out`` credits,
                                              [21:16] ``grad_out`` credits
0x008    ``ERROR``        RW1C    0x00000000  [0] ``fwd_in`` tag order, [1] ``grad_in`` tag
                                              order, [2] ``fwd_in`` overrun, [3] ``grad_in``
                                              overrun, [4] update beat order
0x00C    ``FWD_DONE``     RO      0x00000000  forward samples finished, wraps
0x010    ``BWD_DONE``     RO      0x00000000  backward samples finished, wraps
0x014    ``HOLD_CYCLES``  RO      0x00000000  ``clk`` cycles with the credit hold asserted
0x018    ``UPD_WORDS``    RO      0x00000000  weight words written by the update port
0x01C    ``ID``           RO      0x0DFC0104  identification
=======  ===============  ======  ==========  =================================================

The registers live in the ``clk`` domain and are reset by ``rst``, not by
``prst``.

5 Resets at the ports
=====================

The behaviour of each port group during a reset of either domain is given below.
The timing of ``rst`` against ``rst_n`` is given in the specification
(Polegate-DFC Specification, section 7.2).

.. list-table::
   :header-rows: 1
   :widths: 18 30 22 30

   * - Ports
     - While ``rst`` is asserted
     - While ``prst`` is asserted
     - After the reset ends
   * - ``fwd_in``, ``grad_in``
     - flits ignored, no credit returned
     - unaffected
     - 48 credits returned from 16 cycles after ``rst`` ends
   * - ``fwd_out``, ``grad_out``
     - ``valid`` 0, arriving credits ignored
     - unaffected
     - sender starts from zero credits
   * - ``upd_in``
     - ``upd_in_ready`` 0, held half and waiting word discarded
     - unaffected
     - ``upd_in_ready`` rises at the first or second edge after ``rst`` ends
   * - ``upd_out``
     - ``upd_out_valid`` 0, queued pushes dropped
     - unaffected
     - pushes resume for samples that finish after the reset
   * - ``apb``
     - every access ends with ``pslverr`` and ``prdata`` 0
     - ``pready``, ``pslverr`` and ``prdata`` 0, the access in progress is
       abandoned
     - the next access completes normally, see section 6

6 Requests that meet
====================

Where two requests can meet on one address or resource, the outcome is given
below, or that the order is free. Where the order is free, each outcome named
is correct, and the testbench accepts each of them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - A weight word completes while its copy is open
     - The word waits and is written whole when the copy closes, after the
       forward wave or after pass 3 of the open sample. The forward wave, or
       all four passes of the sample, use the old word, and ``upd_in_ready``
       stays low until the write.
   * - Weight words and the launch of a forward wave or of pass 0 on the same
       copy
     - The wave, or the sample's four passes, use the words written before the
       first operation, which is a prefix of the words in the order they
       completed. Every word completed before the last input flit of the wave
       or sample is received is used, because a forward wave or a pass 0 is not
       launched while a word for its copy waits. The word is written first. No
       word completed after the first result flit leaves is used. For the words
       in between the order is free.
   * - A transposed word completes during pass 0, 1 or 2 of a sample
     - Passes 1, 2 and 3 are launched as if no word waited, and the word is
       written after pass 3. Holding them back as well would deadlock the core,
       since the word would wait for pass 3 and the next pass for the word.
       ``upd_in_ready`` stays low until the write.
   * - A weight word for the copy that no open wave uses
     - The word is written at once, whatever runs on the other copy.
   * - A stash write of arriving activations and a forward-wave read on the same
       stash macro
     - The wave's read goes first and the write waits. A wave reads only a slot
       whose sample has fully arrived and arrivals write another slot, so the
       data is unaffected. Only the timing of the ``fwd_in`` credits moves.
   * - A mask read and an update push read on the same stash macro
     - The mask read goes first and the push beat waits. Data and beat order are
       unchanged.
   * - A credit pulse arrives in the cycle in which the core sends a flit
     - Both count, the send takes one credit and the pulse adds one. The pulse
       is registered on entry, so it can pay for a flit from the next cycle on.
   * - A credit of a freed entry is due while the initial credits are returned
     - One pulse leaves a cycle. The extra credit is owed and returned in a later
       cycle, so the total is 48 plus the entries freed.
   * - The two gradient banks
     - A vector fills a free bank while the other bank serves backward passes
       or a push, in the same cycles. A bank is written only while free, and is
       freed after its 8th push beat (or when its pass 3 ends with push
       disabled). With both banks busy, gradient flits wait in the receive buffer
       and the ``grad_in`` credits stop.
   * - An APB access during a ``clk`` reset
     - The access ends with ``pslverr`` and ``prdata`` 0 and has no effect. An
       access that overlaps the start of the reset, or whose setup phase begins
       less than two ``pclk`` cycles after ``rst`` falls (Polegate-DFC
       Specification, section 7.2), either completes normally or ends with
       ``pslverr``, and a write that ends with ``pslverr`` may or may not have
       taken effect; one that begins later is carried out. Repeating the access
       is harmless, because no register clears on read and a repeated write
       leaves ``CTRL`` as the first one did. A repeated write of 1 to ``ERROR``
       also clears a flag that was set again in between.
   * - An APB access during a ``pclk`` reset
     - The access is abandoned and the outputs are 0. A write that had already
       reached the register file has taken effect. After ``prst`` ends, the next
       access waits (``pready`` low) until the abandoned handshake is idle, then
       completes normally.
   * - A vector arrives with a tag out of order
     - The tag-order bit of its link is set in ``ERROR``. This covers a first
       flit whose slot is not the expected one and misplaced first or last
       flags. The vector is processed under the expected slot, and its results
       carry the expected slot.
   * - A flit arrives with the receive buffer full
     - The flit is dropped and the overrun bit of its link is set.
   * - An update half-1 beat without its half 0
     - The beat is dropped, nothing is written and ``ERROR[4]`` is set. A half-1
       beat whose copy, macro or word differ from the held half 0 is dropped the
       same way, and the held half 0 stays.
   * - An update half-0 beat while a half 0 is held
     - The new beat replaces the held one and ``ERROR[4]`` is set.
   * - A ``clk`` reset between the two beats of a word, or while a word waits
     - The reset discards the waiting word and the held half 0. A half-1 beat
       that arrives after the reset is a lone half 1 and is dropped with
       ``ERROR[4]``. After every ``clk`` reset the engine must resend its last
       completed word and any word whose half 0 it had sent. Writing a word twice
       is harmless.
   * - A write of 1 to an ``ERROR`` bit in the cycle its event recurs
     - The bit stays set.
   * - A read of a counter in the cycle it counts
     - The order is free. The read returns the value before or after the count.
   * - ``CTRL.run`` cleared during a wave
     - The running wave completes, and no new wave starts until the bit is set.
   * - ``CTRL.relu_enable`` or ``CTRL.push_enable`` changed while samples are in
       flight
     - The order is free. The new value applies from some point on, which cannot
       be seen at the ports. Software changes these bits while no sample is in
       flight.
