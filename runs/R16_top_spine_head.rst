R16: SRAMs at the spine's head
==============================

Following R15, the injection buffers moved to the head of the spine, below a
strip of 14.04 um at the north edge for the APB bridge, the step sequencer
and the configuration registers, so that the interface solver can fill the
spine's lower part next to the band. Two floorplans were placed and taken
through the top's tree (``flow/cts_glomma_ns.tcl``, unchanged):

* commit ``f8a3cbe``, the trunk store below buffer A, at y 130 to 152 um,
* commit ``a06df22``, the trunk store below the channel's level, at y 111 to
  133 um, so that the spine is free of macros where the channel meets it.

The band's share of cells fell from 4,494 um2 (R11) to 2,171 um2 with the
first floorplan, with 1,781 um2 of the solver's engine in the spine. In the
first, the north tiles' output buses zigzagged around the trunk store
(``u_tile_2/out_data[95]`` to ``u_side_west/access_data[95]`` through ten
buffers that alternate between y 122 and 151 um), so the tree stage ended at
-445.0 ps. The second closed that:

=============================  ==========  =============  =============
after the tree                 R11         trunk at 130   trunk at 111
=============================  ==========  =============  =============
placed WNS, SS, ideal clocks   -39.7 ps    +4.5 ps        +1.7 ps
setup WNS / TNS, SS            -82.8 ps /  -445.0 ps /    -2.3 ps /
                               -16,855 ps  -59,640 ps     -9.0 ps
hold WNS, FF                   +1.7 ps     +1.0 ps        +1.8 ps
registers' mean arrival, SS    574.0 ps    545.4 ps       534.7 ps
cells / area                   42,286 /    41,492 /       41,448 /
                               6,094 um2   6,094 um2      6,015 um2
=============================  ==========  =============  =============

In the second, the gated registers arrive at 477.0 ps and the free ones at
483.4 ps after 1,019 leaf delay buffers, the tiles' pins at 286.8 ps (with
251.1 ps inside the tiles), and the SRAMs at 487.0 to 493.4 ps against a
target of 484.7 ps.

The second floorplan's stages from floorplan to the tree ran with the
committed scripts of ``a06df22`` in a build folder of their own with 6
threads, and the databases were then taken into ``build/glomma_ns`` with
their stage hashes written for ``THREADS=8``. A clean ``make`` repeats them
with 8 threads, which can place some cells differently.

Global route
------------

``make grt-glomma_ns THREADS=8`` with the router settings of R15. Its rounds
against overflow ended with overflow left, and the router then dropped one
clock net's non-default rule after another and began its rounds again. That
did not end in 18 minutes either, so the script now drops the 148 clock
nets' rules before routing (``flow/global_route_glomma_ns.tcl``). The route
then ended after 20 rounds in 6 minutes 22 seconds::

    M6              512310         99015           19.33%            14 /  0 / 2598
    M7             1239521        139171           11.23%             1 /  3 / 401
    Total          5023854       1260497           25.09%            38 / 13 / 4445

The overflow fell from 160,764 (R14, no rounds) to 4,445. What is left lies
west of the spine, at x 160 to 180 um, in the band and over ``u_tile_1`` up
to y 60 um. Most of it is on ``inj_data`` nets: the port inputs' hold buffers
stand west of the spine, because the band under it is full with the
feeder's port registers and the collector, and their wires run along the
band to them. Timing on the global route, before repair: setup -1,278.7 ps
at SS on a scan input (``scan_in[40]`` to the collector through 580 ps of
wire, a path that only the flow times at 1,176 ps since it leaves
``scan_en`` free), hold -56.2 ps at FF.

The repair on the global route (repair_design inserted 622 buffers on 345
nets for 354 slew and 23 capacitance misses, then setup and hold repair) had
not finished when this record was written, so there is no ``7_grt.odb`` and
no timing after repair. Not done in this run: detailed routing, the final
stage, GDS, and the top's sign-off.

What follows: the port inputs' hold buffers need room beside their registers
under the spine (or the port registers a clock offset of their own, listed
under ``[[timing.offset]]``), so that the band west of the spine clears, and
then the route in detail.
