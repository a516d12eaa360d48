R15: M7 over the tiles and the crowded band
===========================================

The top of R11 (6_cts.odb, 42,286 cells) was routed globally by separate
scripts from the flow's settings, to find why the route of R14 did not end.

M7 counted as blocked
---------------------

Every vertical edge over a tile that the congestion report lists has a
capacity of 0, although the tiles block only M1 to M6::

    violation type: Vertical congestion
        srcs: net:net11697 net:net11693 net:net11695 net:net11696 net:net11694
        comment: capacity:0 usage:5 overflow:5
        bbox = (155.0400, 80.9400) - (155.6100, 81.5100) on Layer -

The router extends a macro's obstruction to a layer that it takes as boxed in,
and M7, the top routing layer over a blocked M6, is one. The north tiles'
buses had no way across the south tiles, and their routes were drawn on M5
through the tiles (``net11697``: M5 from y 26.8 to 145.9 over ``u_tile_1``).
With M8 added to the router's layers at an adjustment of 1.0 (no capacity),
M7 is counted in full:

======  ===================  ===================
layer   M7 the top           M8 at no capacity
======  ===================  ===================
M7      752,245 resources    1,524,362 resources
M8      not a layer          0
======  ===================  ===================

With no rounds against overflow, the vertical overflow on zero-capacity edges
over the tiles fell from 28,403 to 3,241, and no guide uses M8.
``flow/global_route_glomma_ns.tcl`` now routes that way, with M7 at an
adjustment of 0.1 since it carries only the buses that cross the tiles, and
``flow/detail_route_glomma_ns.tcl`` holds the detailed router to M2 to M7.

The band
--------

With M7 open, forty rounds still left 13,000 to 18,000 overflow, falling
slowly and oscillating (34,000 at round 10). It lay beside the spine, at x 140
to 180 um and y 0 to 60 um: horizontal wires of the band pushed over
``u_tile_1`` at up to 200 per gcell. Those nets run inside the band from the
interface solver's cells at x 100 to 130 um to the spine, for example::

    net12568: u_solver/u_engine/u_accumulator/_0884_ (128.4, 21.6), place12568 (220.9, 22.7)

The band held 4,494 um2 of cells (the solver's engine 1,575 and sequencer
680) and the spine 1,600 um2, while the spine's upper half was nearly empty:
the buffers and the trunk store filled the spine's foot, so the solver could
only spread along the band. Placement trials on the same floorplan did not
move it: a density of 0.55 left 3,592 um2 in the band and a
routability-driven placement 3,719 um2. A placement region for the solver
stopped the global placer (GPL-0305), which counted 6,611 um2 of fixed cells
inside a region of 5,543 um2.

The global placement itself routed to 1,792 overflow in 15 rounds, and
the legal placement after repair to about 600; the tree stage (1,077 leaf
delay buffers, 2,979 hold buffers, most of them on the 256-bit port inputs
next to their registers) raised it to about 15,000. Dropping the clock nets'
non-default rules (148 nets) changed little.

What followed: the SRAMs go to the spine's head, so that the solver has the
spine's lower part next to the band (run R16).
