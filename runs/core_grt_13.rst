=====================================================
core_grt_13: global routing with the revised flow
=====================================================

``make core-grt`` from an empty build folder at the working tree after
commit b2082b1, with the changes of this commit: supply straps extended at
the tile halos in the floorplan stage (``flow/core/post_pdn.tcl``), wide
clock leaves split in the tree stage (``flow/core/post_cts.tcl``), and every
unchanged cell locked while each repair step of the global-route stage is
legalized, with a second setup pass and a third hold pass at its end
(``flow/core/post_global_route.tcl``). The tile was rebuilt first (flow
figure +19.81 ps at its final report). synthesis to global route took
47 min 55 s.

Figures (tool lines of the stage's log, global-route parasitics, ps)::

    Halo vias: VDD, 51 straps extended over the rail at a tile halo
    Halo vias: VSS, 40 straps extended over the rail at a tile halo
    Clock leaves wider than 45 um: 340
    Clock leaves: 3041 flop clock pins on 340 leaves moved behind 881 buffers

    step                          setup WNS   hold WNS
    global routing                  -329.60     -70.45
    hold, placement parasitics      -345.75     -61.06
    hold, global-route parasitics   -345.75      20.03
    setup repair                     -12.78     -24.29
    second hold repair               -90.22      20.03
    second electrical repair         -37.49      -6.22
    second setup repair              -11.89      -6.22
    third hold repair                -11.89      20.03   (setup TNS -41.80)

A scratch probe of the floorplan database counted the gaps between supply
vias along every M2 rail: VDD 3,856 rails, none over 20 um, widest 10.8 um;
VSS 3,875 rails, none over 20 um, widest 5.4 um.

Not run: detailed routing, the final stage and sign-off on this flow. The
top of record stays core_final_2 (commit be5dde5) with the sign-off figures
of core_signoff_2; the stage's -11.9 ps is a global-route estimate, not a
sign-off figure.
