R21: the top's own misses at the global route
==============================================

The top was taken from synthesis to the global route with the tile views of
R18 (``make grt-glomma_ns THREADS=8``), once with R17's scripts (commit
``35d2a02``) as the baseline on this machine and then with three tries. No
detailed route, final stage or sign-off was run.

Baseline
--------

R17's scripts repeat R17's tree (5 gate levels hoisted, SRAM clocks at 505.5
and 492.9 ps). The global route ends with no overflow::

    Total          5023866       1125885           22.41%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 742818 um

The flow's check after repair lists 310 pins over the 320 ps slew limit on
273 nets and 2 over their load limit. Sorted by driver, they fall into three
groups:

============================================================  ====  ====================
group                                                         nets  slew at SS
============================================================  ====  ====================
outputs of ``u_tile_2`` and ``u_tile_6`` across the channel   204   about 400 to 445 ps
nets round the junction of band and spine                     8     778 to 1,015 ps
other long nets (side-bus inputs to four tiles, ports)        61    330 to 480 ps
============================================================  ====  ====================

The first group is most of the list and has nothing to do with the
junction. The tile drives each output pin from a register with the drive of
an x1 flop (the SS view gives 328.5 ps of transition at 23 fF), and the
outer north tiles' pins lie 90 to 118 um from the spine across the
horizontal channel, which holds no cells. No buffer can stand nearer, so
these pins stay over the limit until the tile buffers its outputs.

R17's rule for a detour (guides over twice the span of the pins and 40 um
longer) finds 240 nets, but 209 of them have 3 or more pins, mostly the
solver's register file inside the spine, where a tree over many pins is
that long without a detour. Of the 31 two-pin nets, 10 are the scan inputs
of ``u_tile_1`` and ``u_tile_5``. Their last repair buffer stands at the
spine's edge at y 80 um, and the route from it to the pin (span 85 to 93 um)
runs up to the channel, along it to a column channel and back through the
band (315 to 376 um).

The junction is crowded by the interface solver, not by the buses alone.
In a box of 21 by 11 um at the band's corner beside ``u_tile_1``
(x 160 to 181 um, y 16 to 27 um), 1,131 nets have horizontal guides: 464 of
the solver's sequencer, 263 of ``u_side_west``, 266 of repair buffers and 94
tile outputs. The solver fills the spine's foot and spills into the band,
its sequencer at x 100 to 200 um (about 450 um2) and its engine at x 200 to
310 um (about 900 um2), right under both inner south tiles' pin rows
(266 pins each within x 146 to 175 um and 235 to 263 um).

Tries
-----

Each try restarted at the floorplan.

1. The band below each inner south tile's pin row (10.8 um deep, 3 um
   beyond the pins) at 25% density during global placement only, as a
   partial blockage, hard strips of 1.08 um along every tile edge facing the
   spine and two rows under the south tiles, a buffer under every south
   tile's scan input fed by a buffer at the spine's edge on the channel's
   level, the SDC read again on wires, and repair on the global route with
   10% slew and load margin. Not committed. After the tree setup was
   -37.1 ps (``scan_in[23]`` into ``u_tile_4``, lengthened by the feed
   buffer), and the global route's legalization after repair failed::

       [ERROR DPL-0036] Detailed placement failed.

   on three repair buffers of the side buses, which settle_near could not
   bring out of the new strips' corners.
2. As 1, with the strips only along the tiles' spine edges (the channel's
   level open) and the feed buffer only for the inner tiles (commit
   ``5cd0f1b``). Stopped in the global route's repair.
3. As 2 without the junction density (commit ``59599d6``).

=============================  ==============  ==============  ==============
at the global route            baseline        try 2           try 3
=============================  ==============  ==============  ==============
after the tree, setup SS       -3.6 ps         -68.1 ps        -140.0 ps
wirelength                     742,818 um      794,346 um      743,680 um
overflow                       0               0               0
before repair, setup SS        -79.4 ps        -500.5 ps       -408.7 ps
before repair, hold FF         -14.9 ps        -77.4 ps        -28.1 ps
after repair, setup SS         -11.7 ps        not reached     -240.9 ps
after repair, hold FF          +3.0 ps         not reached     +2.5 ps
slew pins / nets               310 / 273       not reached     266 / 256
worst slew                     1,015.2 ps      not reached     914.0 ps
nets over 600 ps               8               not reached     12
load limit                     2 pins          not reached     1 pin
detours (R17's rule, 2 pins)   240, 31         not reached     237, 23
cells, area                    40,434,         not reached     40,632,
                               5,955.8 um2                     5,973.6 um2
utilization, SLVT              52.1%, 2.0%     not reached     52.1%, 1.9%
keep-out                       0 cells in 12   not reached     0 cells in 12
                               strips                          strips
=============================  ==============  ==============  ==============

The junction density lengthened the wires by 7% and broke the tree's
timing, and try 3 is still worse than the baseline: the outer north tiles'
outputs into ``u_side_west/access_data`` and ``u_side_east/access_data``
miss by up to 240.9 ps (three endpoints). The worst path from
``u_tile_6`` passes a repair buffer left in the band under ``u_tile_5``'s
pin row at (264.9, 24.7) um, whose net to the spine runs round the junction
(289 um of guides for a span of 134 um, 710.8 ps of slew at its load). Which
of the changes put it there was not isolated.
The scan buffers did not remove the detour either: the net from the feed
buffer to the buffer under the pin (span 143 to 152 um) still runs round
through the band (270 to 285 um, 675 to 760 ps), because the drop over the
tile on M7 has to come down to M5 in the band under the pin row, where the
junction is full. Tries 2 and 3 are taken back (commit ``7b6c0a5``).

The scan ports stay on the north edge. The interface puts them there, the
floorplan check holds every port but ``inj_*`` and ``volt_*`` to the north
edge, and the south edge carries only the engine's pin order, which is
fixed.

The port budgets' reference
---------------------------

``at_mean_arrival`` picks its register when the SDC is read. The top read
the SDC before any parasitics at the tree (after the builder), at the
global route and in final. On the top's tree, reading it before and after
``estimate_parasitics -placement`` moved the reference from
``u_solver/u_sequencer/g_window[1].word[0]`` to
``u_collector/volt_data[16]`` (means 354.6 and 506.4 ps at SS without and
with wires). The tree and the global route now read it after the estimate,
and final reads it again after extraction in ``flow/final_glomma_ns.tcl``
(with the SPEF read again, for the output loads that the SDC sets). That
script, run on the tile's routed database in a build folder of its own,
moved the tile's FF setup from 187.6 to 167.1 ps, with SS setup (-25.5 ps)
and hold unchanged. The ECO reads the SDC before the SPEF too, and
``flow/eco.tcl``, which the tile shares, has no hook between the two. The
views (``flow/abstract.tcl``) read it before the SPEF as well.

Flat timing into the tiles
--------------------------

The tile's views give every input's setup and hold as one value, whatever
the slew at the pin (``in_data[113]``: setup 25.1 ps rise, 18.6 ps fall).
Inside the tile that input passes five hold buffers (``hold4906`` to
``hold4577``), whose delay grows with the slew. Timed alone on its routed
database, with the slew at the first buffer set by
``set_assigned_transition``, the input's slack falls from 161.6 ps at 20 ps
to 107.5 ps at 300 ps and 66.0 ps at 600 ps. R17's 78.7 fF net
(``place10615``, 639 ps of wire) brings such a slew, which the view cannot
show, so the top with the views met timing while flat timing missed by
35.4 ps. In the baseline here the same kind of net (``net10613``, a buffer
at y 98 um feeding ``in_data[112]`` of ``u_tile_0`` and ``u_tile_1``) has
404 um of guides for a span of 202 um: it is one of the junction's detours.

Not done
--------

No detailed route, final stage, sign-off or flat timing was run on any of
these databases, so the M6 short beside ``u_tile_1``, the clock slew at TT
and the hold misses of R17 were not judged again. The head of the branch
(R17's flow with the SDC read on wires) was not itself taken to the global
route. The outer north tiles' outputs need output buffers in the tile, and
the junction needs the solver's cells out of the band under the pin rows,
which neither try reached.
