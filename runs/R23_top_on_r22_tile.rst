R23: the top on R22's tile views, to the global route
=====================================================

The top was built from synthesis with the views of R22's routed tile
(``make gds-glomma_ns THREADS=8``), with leaves capped at 12 sinks in 30 um,
a leaf split at 60 ps on the global route and a hold margin of 10 ps (was
3 ps). No detailed route, final stage or sign-off was run on it.

First try (commit ``3b31f4c``): the split ran ahead of the first repair at
the global route, and the repair stopped::

    [ERROR EST-0104] inconsistent parasitics state
    Error: global_route_glomma_ns.tcl, 58 EST-0104

In the tile the same split follows ``repair_clock_nets`` and works, so at
the top it now follows the first ``repair_design`` (commit ``b00c004``).
Second try, from the global route: after ``repair_timing`` the flow's own
report read setup +6.2 ps at SS and hold +10.0 ps (350 hold buffers), and
the incremental route that follows stopped::

    Total          5054696       1103983           21.84%             2 /  0 /  4
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The 4 overflowed edges lie at the junction of the band and the spine beside
``u_tile_1`` (x 175 to 177 um, y 26 to 35 um), on ``west_out_*`` and
``u_side_west`` nets, where R21 found the junction full. The first route
already leaves its overflow to the detailed router, and now the incremental
routes do too. Third try, the global route again (649 s):

==================================  ===============  ===============
at the global route                 R21 baseline     R23
==================================  ===============  ===============
after the tree, setup SS            -3.6 ps          -15.4 ps
hold buffers at the tree            825              1,785
overflow (first route)              0                4
before repair, setup SS / hold FF   -79.4 / -14.9    -554.2 / -31.4
after repair, setup SS / hold FF    -11.7 / +3.0     -22.7 / -51.0
slew pins over 320 ps               310              78
cells, cell area                    40,434,          38,988,
                                    5,955.8 um2      5,743.4 um2
==================================  ===============  ===============

The slew list fell from 310 to 78 pins, since the tile now drives its
outputs for 20 fF. Before repair the worst path was ``scan_in[40]`` into
``u_collector``, whose feed ran 381 ps through one wire segment (1,145 ps of
slew). After repair the worst hold path at FF (-51.0 ps, TNS -2,423.9 ps)
is the solver's register file, ``g_slot[1].g_phase[2].value[40]`` to
``g_slot[7].g_phase[2].value[20]/SI``. Its capture clock passes
``clkbuf_4_13_0_clk``, whose net to ``clkbuf_leaf_80_clk`` carries 56 fF
and 65.4 ps of wire delay (195.8 ps of slew). Whether the first route or
the incremental routes after repair gave that net its length was not
traced. The top's flow has no step that finds a detoured tree net after the
last repair, while the ECO stage has one (``detour`` in ``flow/eco.tcl``).
These figures are not fit for a detailed route, and none was started.
