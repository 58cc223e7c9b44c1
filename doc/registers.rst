======================
Polegate-DFC Registers
======================

1 Register file
===============

The configuration and status registers of the core form one register file in
the ``clk`` domain (``dfc_regs``). The APB slave (``dfc_apb``) runs on ``pclk``
and hands each access to the register file over a four-phase handshake. The
register file is reset by ``rst`` only, so a reset of ``pclk`` leaves every
register as it is.

Addresses are byte addresses within a 4 KB window (``paddr[11:0]``). Every
register is 32 bits wide and word aligned. The map is given below.

=======  ===============  ======  ===========  ==========================================
Addr     Name             Access  Reset        Contents
=======  ===============  ======  ===========  ==========================================
0x000    ``CTRL``         RW      0x00000005   run, push enable and ReLU enable
0x004    ``STATUS``       RO      see 2.2      live state of the sequencer and links
0x008    ``ERROR``        RW1C    0x00000000   sticky error flags
0x00C    ``FWD_DONE``     RO      0x00000000   forward samples finished
0x010    ``BWD_DONE``     RO      0x00000000   backward samples finished
0x014    ``HOLD_CYCLES``  RO      0x00000000   ``clk`` cycles with the credit hold asserted
0x018    ``UPD_WORDS``    RO      0x00000000   weight words written by the update port
0x01C    ``ID``           RO      0x0DFC0104   identification
=======  ===============  ======  ===========  ==========================================

An access to an address above 0x01C, or to an address that is not word aligned,
ends with ``pslverr`` and changes nothing. A write to a read-only register is
ignored and ends without an error. No register clears on read. Unused bits read
as 0.

2 Fields
========

2.1 CTRL
--------

The fields of ``CTRL`` are given below. A write takes effect at the ``clk`` edge
that ends the register file's cycle of the access.

=====  ================  =====  ================================================
Bit    Name              Reset  Meaning
=====  ================  =====  ================================================
0      ``run``           1      waves may start. Clearing it lets the running
                                wave finish and starts no new one.
1      ``push_enable``   0      finished samples are pushed on ``upd_out``
2      ``relu_enable``   1      forward results pass the ReLU
31:3   reserved          0      written bits are ignored
=====  ================  =====  ================================================

``push_enable`` is sampled when a sample's backward wave finishes. A sample that
finished with it set is pushed even if the bit is cleared afterwards.

2.2 STATUS
----------

``STATUS`` shows the live state of the core when the register file reads it.
After ``rst`` it reads 0 except the credit fields, which rise as credits arrive.

=======  =================  ==========================================================
Bits     Name               Meaning
=======  =================  ==========================================================
4:0      ``slots_used``     stash slots in use (0 to 16)
6:5      ``banks_used``     gradient banks in use, one bit a bank
7        ``wave_open``      a wave is open
8        ``hold``           the credit hold is asserted
9        reserved           0
15:10    ``fwd_credits``    credits held by the ``fwd_out`` sender
21:16    ``grad_credits``   credits held by the ``grad_out`` sender
31:22    reserved           0
=======  =================  ==========================================================

2.3 ERROR
---------

Each bit of ``ERROR`` is set by a one-cycle error pulse from its unit and stays
set until software writes 1 to it. Writing 0 leaves a bit unchanged. When a pulse
and a clearing write meet in the same ``clk`` cycle the bit stays set, so no
error is lost. The pulses are registered once on entry to the register file, so
a flag is set two ``clk`` cycles after the event that caused it.

=====  ======================  ==================================================
Bit    Name                    Set by
=====  ======================  ==================================================
0      ``fwd_in_tag_order``    a ``fwd_in`` flit with a wrong slot or misplaced
                               first or last flag
1      ``grad_in_tag_order``   the same on ``grad_in``
2      ``fwd_in_overrun``      a ``fwd_in`` flit arrived with the buffer full
3      ``grad_in_overrun``     the same on ``grad_in``
4      ``beat_order``          an ``upd_in`` beat out of order (see
                               Polegate-DFC Links, section 4.2)
31:5   reserved                0
=====  ======================  ==================================================

2.4 Counters and ID
-------------------

``FWD_DONE``, ``BWD_DONE``, ``HOLD_CYCLES`` and ``UPD_WORDS`` are 32-bit counters
that wrap from 0xFFFFFFFF to 0. Their event inputs are registered once, so each
counter moves one cycle after its event. A read in the cycle in which a counter
moves returns the value before or after the count. ``ID`` reads 0x0DFC0104.

3 APB access
============

3.1 Timing
----------

The slave follows APB3 and stretches every access with ``pready``. The bus
inputs enter a ``pclk`` register first, and ``prdata``, ``pready`` and
``pslverr`` come from ``pclk`` flops. The steps of a normal access are given
below, counted in ``pclk`` cycles from the setup phase (cycle 0).

=========  =================================================================
Cycle      Step
=========  =================================================================
0          setup phase on the bus
1          the input register holds the setup phase
2          the request is high and the request register holds address,
           data and direction. The ``clk`` side synchronizes the request
           (two flops), runs one register file cycle and raises the
           acknowledge with the answer within five ``clk`` cycles.
3, 4       the acknowledge is synchronized into ``pclk`` (two flops)
5          ``pready`` is 1 with ``prdata`` and ``pslverr``
=========  =================================================================

With the clocks of the specification an access therefore takes 6 ``pclk``
cycles, setup phase included, or 7 when a synchronizer resolves late. A master
must not rely on a fixed number. An access that ends at once because ``clk`` is
in reset takes 3 cycles.

3.2 Error responses
-------------------

An access ends with ``pslverr`` = 1 in the cases below. ``prdata`` is 0 with
every error response.

===================================================  ================================
Case                                                 Effect of a write
===================================================  ================================
address above 0x01C                                  none
address not word aligned                             none
``clk`` in reset when the access starts              none
``clk`` reset while the access waits for its answer  may or may not have taken effect
===================================================  ================================

3.3 Handshake
-------------

The ``pclk`` side raises a request and holds it until it sees the acknowledge.
The ``clk`` side presents the access to the register file for one cycle when it
sees the request, registers the answer and raises the acknowledge. The ``pclk``
side then takes the answer, ends the APB transfer and lowers the request, and the
``clk`` side lowers the acknowledge when it sees the request low. Request and
acknowledge each cross through a two-flop synchronizer, and a new request is
raised only when the acknowledge is seen low, so the four phases never overlap.

Address, write data and direction travel from the ``pclk`` request register,
and the answer from the ``clk`` response register, without synchronizers. Each
register changes only while the other side is not looking at it, since the
request register is loaded when the request rises and the response register
when the acknowledge rises. The synchronizers carry no reset. Each side must
see the other side's level again after its own reset, and a reset flop in the
synchronizer would hide it.

A ``clk`` flop that is 1 while ``rst`` is asserted is passed to ``pclk`` through
its own synchronizer. An access that starts while it reads 1 ends at once with
``pslverr``, without a request.

3.4 Reset of ``clk`` alone
--------------------------

``rst`` raises the acknowledge and loads the error answer (``pslverr`` 1,
``prdata`` 0) into the response register, unless an answer is already held
there. An access caught waiting therefore ends with ``pslverr``, and a write
that had reached the register file before the reset may have taken effect. An
access already answered before the reset ends normally with its answer. After
``rst`` ends, the acknowledge stays high until the request is seen low, so the
register file never carries out a request that is left over from before the
reset.

The ``pclk`` side sees the reset through a synchronizer, one ``clk`` cycle
behind ``rst`` and sampled at the setup edge; the window in which an access
after the reset may still end with ``pslverr`` is given in the interface
(Polegate-DFC Interface, section 6). All registers return to their reset values
with ``rst``.

3.5 Reset of ``pclk`` alone
---------------------------

``prst`` returns the slave to idle, lowers the request and sets ``pready``,
``pslverr`` and ``prdata`` to 0, so the access in progress is abandoned. A
request that the ``clk`` side had already seen is still carried out, and a write
then takes effect. The ``clk`` side finishes its half of the handshake alone,
because it lowers the acknowledge as soon as it sees the request low. After
``prst`` ends, the first access waits with ``pready`` low until the acknowledge
is seen low and then completes normally. The core keeps running throughout.

The handshake relies on the ``clk`` side finishing its half within a few
``clk`` cycles, which holds because ``clk`` is more than five times faster than
``pclk``.

4 Implementation
================

``CTRL`` sits behind a clock gate enabled by its write strobe or ``rst``. The
``ERROR`` flags sit behind a gate enabled by any error pulse, a write to
``ERROR`` or ``rst``, and each counter behind a gate enabled by its event or
``rst``. The register file registers its answer, so ``req_done`` follows
``req_valid`` by one ``clk`` cycle. The signals between the slave and the
register file are listed below.

===============  ===========  ====================================================
Signal           Direction    Meaning
===============  ===========  ====================================================
``req_valid``    to regs      one-cycle pulse, one access
``req_write``    to regs      1 for a write
``req_addr``     to regs      byte address, stable while the request is high
``req_wdata``    to regs      write data, stable while the request is high
``req_done``     from regs    answer valid, one cycle after ``req_valid``
``req_rdata``    from regs    read data, 0 for writes and errors
``req_error``    from regs    the address is not mapped or not aligned
===============  ===========  ====================================================
