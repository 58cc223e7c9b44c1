==================================================================
core_eco2_2 to core_eco2_4: the second slew-repair round, routed
==================================================================

1 Runs
======

Each run is the second round of ``flow/core/eco.tcl`` (``make core-eco2``)
on the first round's result of make_signoff_3 (core_eco_10,
``5_2_route_eco.odb`` with its extracted ``5_2_route_eco.spef``), on
twelve threads, in the build folder of make_signoff_4. The runs were
started by the stage's own command line (the flow's ``run`` target with
the stage's variables), so that the first round was not run again; the
first round's path through the script is unchanged by the edits below
(``ECO_HALO`` is unset there, and the step runs as before).

=========== ===================================================== ==========================
run         change against core_eco2_1                            router
=========== ===================================================== ==========================
core_eco2_1 (make_signoff_3) halo step on, BUFx12f, nets over     1,395, 75; DRT-1231; then
            300 ps: 13 buffers, 316 neighbour nets                1,470, 150, 114, 76 and no
                                                                  change to 64 iterations
                                                                  (75 in its report)
core_eco2_2 halo step off (``ECO_HALO=0``): 13 buffers, 316       1,394, 75; DRT-1231, again
            neighbour nets, no net near a new supply shape        from the start; stopped
core_eco2_3 as core_eco2_2 with BUFx6f; a retry that destroys     1,553, 84; DRT-1231; the
            the stage's own nets' wires again (destroyed none:    retry found no wire to
            the stopped attempt had written no wire)              destroy; stopped
core_eco2_4 as core_eco2_3 without the retry change, nets over    795, 35, 20, 3, 3, 0
            the limit itself (320 ps): 5 buffers, 173 neighbour
            nets
=========== ===================================================== ==========================

The pin without an access point in core_eco2_1 to core_eco2_3 was the same
each time, ``u_collector.source_column[3].source_position[6].data[19]/SI``,
beside one of the 13 drivers (``u_collector.source_column[2]
.source_position[2].data[10]``, whose net was at 300.3 ps). The 75
violations that core_eco2_1 listed lie around the new buffers: at x 260 to
270, y 50 to 60 um (buffers at ``_46547_`` and ``wire47992``), at x 250 to
260, y 80 to 90 um, beside an SRAM's edge (``hold20790`` and the collector
register above), and at x 210 to 220, y 80 um (``eco_driver_848016`` and
``hold19873``).

2 core_eco2_4
=============

``ECO_REPAIR = drivers hold``, ``ECO_DRIVER_SLEW = 320``,
``ECO_DRIVER_BUFFER = BUFx6f_ASAP7_75t_SL``, ``ECO_HALO = 0``::

    ECO slack before repair:      worst slack max -73.15   min 4.02
    ECO: buffer at the driver wire47945 of net47912 (worst load slew 347.6 ps)
    ECO: buffer at the driver _46547_ of _22718_ (341.7 ps)
    ECO: buffer at the driver wire47992 of net47959 (324.6 ps)
    ECO: buffer at the driver hold19873 of net19840 (321.0 ps)
    ECO: buffer at the driver hold19683 of net19650 (401.0 ps)
    ECO: 5 buffers at drivers of nets over 320 ps
    ECO: 173 nets of cells beside changed cells lose their wires
    ECO: 5 new or resized cells, 10 nets with changed pins, 0 nets near new
         supply shapes, 10 nets get new guides
    detailed route: 795, 35, 20, 3, 3, 0 violations (30 min 30 s)
    ECO slack after routing, extracted: worst slack max -72.92  min 4.02
    no net over the slew or capacitance limit at either corner

The stage took 38 min 15 s; ``scripts/drc_report_clean.sh`` passes on its
router report. ``hold19683`` drives the net of ``wire47978/A``, the pin that
core_signoff_10 and core_signoff_11 found over the limit.

3 Result
========

The threshold-voltage ECO now reads this round's result (``mk/core.mk``);
make_signoff_5 runs the chain from there.
