R39: the band's corner, the VSS drop and one hold path, tried before a new top
=============================================================================

R36's routed top failed routing, DRC and LVS at the band's corner, the IR
drop on ``VSS`` and hold by 0.07 ps on one path. Each was tried before a new
top was routed, on R36's own databases (copies of the release run's build
folder) and on this commit's placement and tree with R38's tile, with the
installed tools. The trials ran in scratch folders; their scripts became
the commits ``2265e0c`` and ``60e91d2``.

Global route at the band's corner
---------------------------------

R36's tree stage database, routed globally as the top's global-route stage
starts (same layers, M7 at 0.1 and M8 at 1.0, 20 rounds against overflow),
with three adjustments on M2 to M6:

==========  ==================  ============  ===================================
M2 to M6    overflowed gcells   route time    usage M2 / M4 / M6
==========  ==================  ============  ===================================
0.25        468 (M6 391)        7 min 41 s    27.6% / 33.8% / 18.6% (R36's log)
0.15        0                   4 min 59 s    22.7% / 27.7% / 16.7%
0.10        0                   2 min 1 s     21.1% / 26.1% / 15.9%
==========  ==================  ============  ===================================

A fourth try kept 0.25 on M2 and M3 and gave 0.10 to M4 to M6. It was still
in its rounds against overflow after twelve of them and was stopped, so M2
is part of the shortage.

The adjustment alone did not hold on the next placement. This commit's
flow, with R38's tile, placed the top (5 min) and built its tree (11 min),
and the global-route stage at 0.15 ended its first route with 784
overflowed gcells (M6 740, M4 43, M2 1). It was stopped there.

R36's guides show where the demand is. Across x = 176 um in the band (y 2
to 27 um) the nets take 576 gcell crossings on M2, 493 on M4 and 296 on M6,
against 410 to 450, 170 to 380 and 30 to 160 at x = 150, 190, 205, 220
and 250 um. 41% of those crossings belong to nets whose cells all stand
between x = 164 and 190 um. The sequencer's cells fill the band under
``u_tile_1`` (x 120 to 180 um), with the collector's and the repair buffers
between them and the spine. Each overflowed gcell of R36 carried one track
too many (capacity 15 to 26, usage one more), and the rounds against
overflow then pushed the rest onto M6 inside ``u_tile_1``, where the
capacity is 0.

The tree stage adds most of the rest. Between the placed and the tree
databases of this commit's flow 3,277 cells came in, 1,572 of them BUFx2
hold buffers, and 703 of those stood in the corner (x 160 to 200 um, y
under 60 um): 284 in front of the injection inputs' port buffers and 222
on the feeder's ``beat`` port registers, whose inputs have a minimum delay
of 0. The placed database alone routed without overflow at 0.15.

Tries from the same synthesis, tile and grid, four threads each, judged by
the first global route at 0.15 and the gcell crossings on M2, M4 and M6
across x = 176 um in the band:

===================================  ========  ==========  ============================
try                                  database  overflow    crossings at x = 176 um
===================================  ========  ==========  ============================
as before                            placed    0           1,057
placement density 0.80 (from 0.70)   placed    0           1,118
strips free of cells beside the      placed    0           696
spine (x 166 to 180 um and 229.6
to 243.6 um in the band)
as before                            tree      784         not written
hold with the kit's delay cells      tree      0 (106 s)   1,402
strips and delay cells               tree      0 (80 s)    796
strips alone                         tree      0 (153 s)   not counted
===================================  ========  ==========  ============================

Density did nothing for the corner. The strips take the short nets out of
it, and the delay cells (HB4xp67 and its kin, freed only while hold is
repaired, as in the tile) cut the tree stage's hold cells from 1,572 to
1,127. At 0.25 the strips and delay cells also ended without overflow,
but only after 7 min 31 s of rounds against it, and the delay cells alone
ended with 398 overflowed gcells (M6 375). The top takes 0.15, where the
same database needed 80 s.

The top's flow now has all three: the strips in
``flow/floorplan_glomma_ns.tcl``, ``repair_hold`` (delay cells) in place of
the combined repair in the tree and global-route stages, and 0.15 on M2 to
M6 in ``flow/global_route_glomma_ns.tcl``. The detailed route then works on
up to 85% of the free tracks where the router needs them.

IR drop on VSS
--------------

R36's ``VSS`` array was offset from ``VDD`` by half a pitch in both
directions, so its first row stood 50 um from the south edge, over the
tiles, and it had 32 bumps against 40 for ``VDD``. The worst drop lay on the
row at y = 27 um in the spine's foot, where the band's port registers,
collector and clock leaves draw the die's densest current and the nearest
``VSS`` bump is 15 to 25 um away. ``scripts/bumps.tcl`` now puts both arrays
on the same rows, with ``VSS`` half a pitch east of ``VDD``. The feed points
were written again from the grid (``make bumps``; the grid is unchanged, so
the file is the same from R36's database and from this commit's), and
``signoff run signoff/glomma_ns.toml --only ir -j 3`` on R36's layout read
(364 s)::

    PASS  ir           2 of 2 items passed, 364 s

======  ======================  ======================
rail    R36 (bumps as before)   R39 (shared rows)
======  ======================  ======================
VDD     1.72%                   1.72%
VSS     2.17% (FAIL)            1.86%
======  ======================  ======================

Hold at FF
----------

A new stage, ``flow/vt_hold.tcl`` (``8_hold``, read by the top's final
stage), takes every hold endpoint under 1 ps at FF after the Vt stage and
moves the cells of its path to the next slower Vt (SLVT to LVT, LVT to
RVT), where the cell keeps 30 ps of setup slack at SS. The cell layouts of
the three Vt are the same, so the routes stay. On R36's Vt database and its
extraction::

    round 1: 2 cells to a slower Vt, worst hold at FF now 3.8 ps, setup at SS 23.1 ps
    cells swapped to a slower Vt: 2
      u_side_east/_1540_ AO221x1_ASAP7_75t_L
      u_side_east/_1521_ AO221x1_ASAP7_75t_L

The flow's figure moved from -0.1 ps to +3.8 ps at FF, with setup at SS
unchanged at +23.1 ps. The first version queried each cell's setup slack
while it walked the paths, which updated the timing and freed the paths'
points: OpenROAD stopped on an assertion in ``sta::Path::prevArc``. The
stage now gathers the pins first.

Not tried here: the detailed route at 0.15, sign-off's hold on the swapped
database, and the flat timing. Those come from the next top run.
