R26: the tiles' input transitions, seen and repaired at the top
===============================================================

R25 left 20 ps between the top's hierarchical setup (-7.9 ps at SS, sign-off
with the tiles' views) and flat timing (-28.7 ps), with no cause found. This
run traced the gap to the tiles' timing views, changed how they are written,
and rebuilt the top on them (``make gds-glomma_ns THREADS=8``, commit given
under "The run").

The gap between views and flat timing
-------------------------------------

Flat timing's worst path on R25 (``scripts/flat_timing.tcl``, ``func``, SS)
runs from ``scan_in[2]`` to ``u_tile_0``'s first scan flop::

     1   62.4  196.8   52.5 1033.4 v place10865/Y (BUFx3_ASAP7_75t_R)
     1    1.8   49.7  480.8 1514.2 v u_tile_0/input4489/Y (BUFx2_ASAP7_75t_R)
     1    1.8   52.5  131.3 1645.5 v u_tile_0/hold4361/Y (HB4xp67_ASAP7_75t_R)
                            -28.7   slack (VIOLATED)

The same path with the tile's SS view (R25's sign-off database, parasitics
and libraries, read in OpenROAD) ends at the tile's pin with 943.4 ps of
transition and 313.9 ps of wire, and meets the view's setup check with
+160.1 ps. The view's check on ``scan_in[2]`` is one number,
``setup_rising`` -41.4 ps (rise) and -20.6 ps (fall): ``write_timing_model``
writes each input check as a scalar, taken at the transition the input has
in the session that writes the view, here the SDC's BUFx2 driving cell
(about 15 ps), and writes no transition limit. The top's repair and its
sign-off therefore never saw the transitions at the tiles' pins. On R25, 927
of the tiles' 1,256 data input pins took over 320 ps, up to 1.6 ns at
``u_tile_6/tile_id[2]`` (a tie cell of the top's module, shared by every
constant across the die).

Flat timing now also checks transition and load on the flat netlist. On R25
at SS in ``func``::

    FAIL    slew           1138 pins over their limit, worst u_tile_6/input4010/A: 1597.5 against 320.0 (func, SS; none allowed)
    FAIL    capacitance    3 pins over their limit, worst place10003/Y: 99.3 against 92.2 (func, SS; none allowed)

The views' setup check on ``u_tile_0``'s ``scan_in[2]`` as written with no
driving cell and each input transition (rise / fall, ps; SS view of R24's
tile):

=====================  ================  ================
input transition       setup check       hold check
=====================  ================  ================
BUFx2 driving cell     -41.4 / -20.6     72.2 / 58.3
0 ps                   -50.8 / -28.6     80.7 / 65.6
150 ps                 -12.3 / +11.0     80.7 / 65.6
320 ps                 +10.5 / +33.3     80.7 / 65.6
=====================  ================  ================

``flow/abstract.tcl`` now writes each view with no driving cell on any
input, every data input at the budget at the slow end of the timer's range
and at 0 ps at the fast end (the hold checks are then taken at the fastest
arrival, as the table shows), and adds the budget to each data input pin of
the Liberty as ``max_transition``. The tile's GDS, netlist and sign-off
(R24) are unchanged; only its views are written again.

First try: a 150 ps budget
--------------------------

With the budget at 150 ps, each constant load given a tie cell of its own
(``repair_tie_fanout``, 19 high and 164 low), and otherwise R25's flow:

* placement: -24.0 ps at SS, on ``scan_in[2]`` into ``u_tile_2``;
* after the tree: -136.9 ps, worst ``u_tile_6/scan_in[3]`` (-148.0 ps on
  the flow's estimate). ``scan_in[33]`` at the north edge (199.1, 255.8) um
  reached the tile's pin at (351.2, 145.8) um through ``wire2457`` and the
  BUFx24 ``place12237`` at (90.0, 10.3) um, the die's south-west corner,
  with 1,010.7 ps at the pin. The buffer was already there in the global
  placement's database: the timing-driven global placer keeps the buffers of
  its own repair, and left this one far from its net. 176 buffers stood on
  nets that join a port to tile pins through buffers alone; taking them out
  at the start of the placement stage and repairing again gave +3.2 ps
  placed and -2.4 ps / +3.2 ps (SS setup / FF hold) after the tree;
* global route: 3,654 overflow (M6 3,202), 794,000 um of wire (R25:
  0 and 714,786 um), setup -424.4 ps before repair. The overflow stood at
  the mouths of the channel between the tile rows, x 160 to 180 and 220 to
  240 um, y 100 to 160 um. Repair for the new limit had split each side-bus
  bit, one net to four tiles in R25, into a buffered net for each tile pin:
  826 of the 1,035 nets into the tiles had one tile load (R25: 76 of 369,
  with 279 nets to four tiles). The channel holds no cells, so the two
  upper tiles' nets of each bit ran side by side from the spine. The run was
  stopped there.

Second try: one buffer for each tile row
----------------------------------------

``flow/tile_nets.tcl`` groups the tile pins of each net by the tile edge
they stand on and gives each group one buffer (BUFx12f) in the spine beside
the tiles, the group's net kept from repair (``dont_touch``). The global
placer no longer keeps its repair buffers (``-keep_resize_below_overflow
0``, ``flow/place_global_glomma_ns.tcl``), since they were the cause of the
stray feedthrough buffers. On a placement in its own build folder (6 threads)
that left 670 nets into the tiles, 572 of them to two tiles, and 4 pins over
200 ps on the placement estimate, all ``scan_en``; the clock and the scan
controls were then left out of the grouping, and the budget set to 200 ps,
since the estimate put several channel rows at 150 to 158 ps.

The full run (564 row buffers on 279 nets, placed +1.7 ps, after the tree
-19.2 ps / +7.2 ps) ended its global route with 12,208 overflow and
1,014,239 um of wire. The overflow stood where the band meets the spine (x
160 to 180 um, y 0 to 60 um: 7,446 of 9,687 in the congestion report), among
the solver's register file and the 140 band-row buffers of each side put at
the spine's corner. The run was stopped there.

Third try: buffers on the channel's rows only
---------------------------------------------

With only the channel's rows grouped (330 row buffers on 327 nets) and the
band's rows left to repair, the run read +1.1 ps placed, -15.2 ps / +8.5 ps
after the tree, and at the global route 3,964 overflow (M6 3,342) and
835,995 um of wire, setup -92.7 ps and hold -35.3 ps before repair. The
overflow had left the channel's mouths and stood where the band meets the
spine (x 170 to 180 um, y 0 to 50 um: 821 of 1,096 in the congestion
report), on repair nets, the solver's register file, ``access_data``, the
sequencer and the collector: repair had split each bit's band row into a
net for each of the two tiles near its driver in the spine, so two nets for
each bit entered the band there where R25 had one. The run was stopped
there.

Fourth try: the band's rows buffered in the band
------------------------------------------------

Each band row's buffer now stands in the band halfway between its two pins,
so that one net for each bit runs from the spine into the band, as in R25,
and the channel's rows keep their buffers at the channel's mouth.

With 660 row buffers on 375 nets, no tile pin over 200 ps on the placement
estimate (worst 195 ps), +0.2 ps placed and +4.4 ps / +7.9 ps after the
tree (R25: +1.1 ps / +7.6 ps), the global route still ended with 5,154
overflow (M6 4,369) and 879,019 um of wire, again where the band meets the
spine (x 170 to 180 um, y 0 to 50 um: 1,174 of 1,554), on repair nets,
``access_data``, the solver's register file and the sequencer. That corner
held 3,664 cells and 527 buffers at placement against R25's 3,461 and 290,
not enough to explain the overflow alone. The second to fourth tries share
one change that the first did not have: the global placer no longer kept
its repair buffers, so that placement's repair inserted about 2,400 buffers
at once into the final placement, where the first try's global placer had
spread its own. The run was stopped there.

Fifth try: the global placer's buffers kept, its trees into the tiles taken out
-------------------------------------------------------------------------------

The global placer keeps its repair buffers again, and the placement stage
takes out only those on feedthroughs and on buffer trees that end on tile
pins alone, before the rows are buffered as in the fourth try.

It took out 1,022 buffers (feedthroughs and trees into the tiles) and put
665 row buffers on 386 nets. Placed +2.3 ps; after the tree +1.3 ps at SS
and +7.2 ps at FF. The global route's first pass left 2,247 overflow (M6
2,215) and 782,731 um of wire (R25: 714,786 um), its congestion report 32
overflow on 31 gcells, all where the band meets the spine (x 170 to 180 um,
y 0 to 40 um); before repair setup read -96.8 ps and hold -23.2 ps (R25:
-113.7 ps and -15.2 ps). Repair split 5 clock leaves (62.1 to 75.3 ps), and
the stage ended with 74 overflow in its last congestion report, setup
-14.3 ps at SS (8 endpoints, the solver's product sum) and hold +9.0 ps at
FF (R25: +10.2 ps and +9.7 ps, no overflow), in 1,221 s. This try went on to
the detailed route.

=====  ==============================  =========  ============  ==================
try    change                          overflow   wire (um)     stopped at
=====  ==============================  =========  ============  ==================
R25    old views                       0          714,786       routed
1      150 ps budget, ties,            3,654      794,000       global route
       feedthrough buffers out
2      row buffers at the spine,       12,208     1,014,239     global route
       placer's buffers dropped
3      channel rows only               3,964      835,995       global route
4      band rows in the band           5,154      879,019       global route
5      placer's buffers kept but       2,247      782,731       detailed route
       those into the tiles
=====  ==============================  =========  ============  ==================

The overflow is the global router's after its first pass; the stage's
repair and incremental routes follow it.

The run
-------

The fifth try is the run of record, ``make gds-glomma_ns THREADS=8`` at
commit ``9cc2e29`` (the flow of that commit; the top's final stage reads
the routed database, since its ECO was not run in this session). Stage
times: floorplan 7 s, global placement 144 s, placement 52 s, tree 501 s,
global route 1,221 s, detailed route 2,277 s, final 133 s, GDS 10 s.

The detailed route went from 26,676 markers after its first pass (R25:
23,798) through 6,483, 5,975, 455, 85 and 43 to 7, and ended there after
its last pass: 6 M6 shorts and one V6 cut spacing, all within 4 um of
(175.5, 34.2) um, on ``west_out_valid[1]``, ``clknet_4_6_0_clk`` and
``net14641`` against the supply straps and ``u_tile_1``'s obstruction at
the tile's east edge, where the band meets the spine. The flow's final
report read setup -27.1 ps at SS and hold -2.4 ps at FF.

Sign-off, ``signoff run -j 8 --only timing,routing,placement --out
build/signoff/glomma_ns_r26 signoff/glomma_ns.toml`` (DRC, LVS, power, IR
and the function checks not run)::

    FAIL  routing      3 of 6 items passed, 270 s
    OPEN  electrical   6 of 13 items passed, 131 s
    OPEN  slack        33 of 36 items passed, 131 s
    OPEN  clocks       13 of 16 items passed, 316 s
    SIGNOFF FAIL glomma_ns (not signed off): 6 passed; failed: routing; open: slack, clocks, electrical; not run: ...

==================================  ==========================  ==========================
sign-off item                       R25 (views without limit)   R26
==================================  ==========================  ==========================
setup at SS                         -7.9 ps, 4 endpoints        -25.2 ps, 25 endpoints
hold at FF                          pass                        -2.4 ps, 3 endpoints
clock slew at TT                    60.5 ps on 2 pins           67.8 ps on 1 pin
port skew at SS                     pass                        69.4 ps on 32 of 611 port
                                                                registers (at most 58.8)
slew at SS, pins over 320 ps        187 (worst 919 ps)          320 (worst 817 ps)
port buffers                        pass                        53 ports without one
routing                             clean                       7 markers
==================================  ==========================  ==========================

R25's electrical figure did not count the tiles' pins, which had no limit
in its views; R26's counts them against 200 ps: 31 of the 320 are tile
pins, worst ``u_tile_2/in_data[9]`` at 253.7 ps (R25: 927 tile pins over
320 ps, not counted). The worst setup path runs from ``u_config/scale[24]`` to
the solver's register file; the scan input ``scan_in[9]`` into
``u_tile_1`` (-27.1 ps in the flow's report) crosses the die from the
north edge to the south-row tile through eight repeaters (583 ps from the
port to the tile's pin). The 53 ports without a buffer are APB and stream
ports that R25's run met through the global placer's kept buffers.

Flat timing on the final netlists and SPEFs (``scripts/flat_timing.tcl``):

=========================  ==================  ==================
figure                     R25                 R26
=========================  ==================  ==================
setup, func, SS            -28.7 ps            -34.4 ps (TNS -350.7)
hold, func, FF             +1.2 ps             -2.4 ps
slew, func, SS             1,138 pins          330 pins (worst
                           (worst 1,597.5 ps)  wire12844/A, 817.1 ps)
slew, func, FF             743 pins            201 pins
capacitance, func, SS      3 pins              17 pins (worst
                                               u_tile_0/scan_out_buffer_3/Y,
                                               112.2 fF)
=========================  ==================  ==================

In ``shift`` flat timing reads the same transition and load pins; setup
passes at SS (+322.0 ps) and FF, hold passes at SS (+13.0 ps) and reads
-2.4 ps at FF. The hierarchical setup (-25.2 ps) and flat setup (-34.4 ps)
now lie 9 ps apart, against 20 ps on R25.

Accumulate loop at SS in ``func`` (flat timing, R26): ``u_tile_0`` +49.7,
``u_tile_1`` +49.7, ``u_tile_2`` +34.3, ``u_tile_3`` +46.3, ``u_tile_4``
+49.7, ``u_tile_5`` +49.6, ``u_tile_6`` +35.2, ``u_tile_7`` +47.0 ps; the
solver +67.4 ps.

.. image:: img/R26_glomma_ns_routed.png

Open after this run
-------------------

* The seven route markers at ``u_tile_1``'s east edge: an ECO that routes
  those three nets again, with the band's corner less crowded.
* Setup, hold, port skew and clock slew at the top: the top's ECO
  (``flow/eco_glomma_ns.tcl``, which splits slow leaves and repairs on the
  extracted routes) has not been run to its end on any routed top.
* The overflow at the band's corner, present in every try on the new views
  and absent in R25.
* The scan ports of the south-row tiles' chains stand at the north edge.
* The ports without buffers.
