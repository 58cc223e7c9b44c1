================================
Polegate-DFC Integration Notes
================================

1 The core on the wafer
=======================

Polegate-DFC is a hard macro with a die of 414.720 by 345.600 um as built,
placed in a regular array on the wafer. Its west and east neighbours are the
blocks of the previous and the next layer. A copy of this core cannot be a
direct link partner, because its vectors are 128 flits on ``fwd_in`` and
``grad_out`` and 32 flits on ``fwd_out`` and ``grad_in``. The update engine
lies to its south. Clock, resets and scan come from the north. The core is delivered with the
views of section 6 and is integrated as a black box with its Liberty models.

2 What the core needs from its neighbours
=========================================

2.1 Reset region
----------------

``rst_n`` is the reset of a wafer region. Every link of the core must end in a
core of the same region, so that both ends of a link are reset together, and the
partners at the two ends of a link must release ``rst_n`` within 15 ``clk``
cycles of each other (Polegate-DFC Protocol Model, section 2.1, gives the
reason). A reset drops all samples in flight in the region. A link
that crosses a region boundary, or a partner released later than 15 cycles, can
lose or duplicate credits, and the core then stalls or overruns its partner.

2.2 Link start
--------------

After reset each sender starts with zero credits, and each receiver grants its
buffer depth one pulse a cycle, starting 16 cycles after its reset ends. The core
grants 48 credits on each receiving link. Every partner follows the same rules
and takes up to 48 credits. The upstream partner keeps at most 16 samples in
flight: it sends the first flit of sample n+16 only after it has received the
last ``grad_out`` flit of sample n. The flit, tag and vector rules are given in
:doc:`interface`.

2.3 Update engine
-----------------

The update engine writes weight words on ``upd_in`` as a half-0 beat followed by
its half-1 beat, and keeps the forward and transposed copies consistent itself.
A reset of ``clk`` discards a word that is waiting to be written and a half 0
that is held, and a half 1 sent after the reset is dropped. After every ``clk``
reset the engine must therefore resend its last completed word and any word
whose half 0 it had sent. A push beat that the engine does not take keeps its
gradient bank busy, and with both banks busy the ``grad_in`` credits stop, so
the engine's pace on ``upd_out`` limits the backward rate. The engine must take
push beats whether or not one of its weight words waits, because a waiting word
can depend on backward traffic that only the push lets through.

2.4 APB master
--------------

An access that ends with ``pslverr`` during or just after a ``clk`` reset may
not have taken effect, and the master repeats it. A reset of ``pclk`` alone
abandons the access in progress and leaves the core running.

3 Clocks and modes
==================

The clocks that the core expects are listed below.

=========  ===================  =========  ==========================================
Clock      ``func``             ``shift``  Notes
=========  ===================  =========  ==========================================
``clk``    889 ps (1.125 GHz)   10 ns      setup uncertainty 27 ps, hold 8 ps
``pclk``   5 ns (200 MHz)       10 ns      asynchronous to ``clk``
=========  ===================  =========  ==========================================

In ``func`` both ``scan_en`` and ``test_mode`` are 0. In ``shift`` both are 1,
both clocks run at 10 ns, the clock gates pass their clocks and the two reset
synchronizers pass the port resets straight through. ``scan_en`` changes only
while the clocks are stopped. The timing holds at SS (0.63 V, 100 C) for setup
and at SS and FF for hold, with 5% OCV.

4 Pins
======

The pins are grouped by edge as listed below. The counts are of single-bit
pins.

======  ========================================================  ======  =====
Edge    Ports                                                     Pins    Layer
======  ========================================================  ======  =====
west    ``fwd_in_*``, ``grad_out_*``                              80      M4
east    ``fwd_out_*``, ``grad_in_*``                              80      M4
south   ``upd_in_*``, ``upd_out_*``, ``apb_*``                    363     M5
north   ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``scan_en``,   88      M5
        ``test_mode``, ``scan_in``, ``scan_out``
======  ========================================================  ======  =====

The pin script places the link pins by edge only. North and south pins avoid
the M7 stripes reserved for the fabric (section 5).

The ports are timed with the budgets and the drivers and loads given in
:doc:`interface`: 355 ps on the links, 445 ps on the update port and 2.5 ns on
APB, each input driven by a ``BUFx4_ASAP7_75t_R`` and each output loaded with
10 fF of wire and one such buffer. A neighbour whose ports are slower, or whose
wire to the core is longer, must keep within these budgets on its own side.

5 Layers and power
==================

The core uses M1 to M7 for signals and M8 and M9 for power only. A third of the
M7 tracks over the core is left to the wafer fabric, in stripes of 64 tracks
(4.096 um) every 192 tracks (12.288 um), starting at the west core edge. Because
all copies have the same stripes, the fabric can run straight across any column of
cores. Over the core the fabric routes only in those stripes.

The wafer feeds VDD and VSS on M9 from bumps on a 50 um pitch. The core's M9
block pins are straps of both nets alternating on a 12.5 um pitch, so a bump of
either net lands over a strap of its net wherever the bump grid falls. The core's static IR-drop budget of 3%
of the supply covers the drop from the bumps to the cells, 2% in the top and 1%
in the tiles. The drop in the wafer's own distribution above the bumps is outside
it. For the drop analysis each 256x256 SRAM macro takes 4 mW and each 256x64
macro 1.5 mW.

6 Hand-off views
================

The core is handed over as the views listed below, for the top (``dfc_core``) and
for the tile (``dfc_tile``) that it contains. Each target builds from a clean
checkout with the installed tools, and ``make signoff`` builds all of them on
the way to the sign-off of both levels.

=======================  ================================  ======================  ==============================
View                     Contents                          Target                  Status
=======================  ================================  ======================  ==============================
Tile GDS                 layout of the tile                ``make tile-final``     built and signed off
                                                                                   (tile_signoff_13)
Tile views               LEF, netlist, SDC, SPEF and       ``make tile-views``     built from the routed tile
                         Liberty at SS, TT and FF
Core GDS and views       GDS with the tile merged, LEF,    ``make core-views``     built from the routed top of
                         netlist, SDC, SPEF and Liberty                            commit 2e52448 (core_final_12);
                         at SS, TT and FF                                          sign-off state in the README
Power report             standard-cell power at TT for     ``make power-loads``    run on the routed top of
                         full load, idle and half rate                             commit 2e52448 (power_loads_5)
=======================  ================================  ======================  ==============================

The tile's views are in ``build/dfc_tile/views`` and the core's in
``build/dfc_core/views``. The Liberty views are written from constraints that
put no driving cell on the clock ports, because the timing model would
otherwise count that cell into each arc, and each corner is written in a
session of its own, so that the fast view does not take the slow corner's
clock-to-output. The SRAM macros of the kit have typical models only. Timing
through them at SS and FF rests on those models with the derates of the
specification (section 9.3), so those figures are estimates.
