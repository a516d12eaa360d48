R40: the top with the corner strips and delay cells, stopped in its route
=========================================================================

The first top built on R38's tile, with the changes of R39: the band's
corner strips, hold repair with the kit's delay cells and an adjustment of
0.15 on M2 to M6. ``make gds-glomma_ns THREADS=8`` at ``0a6d9b3``, in a build
folder whose tile was R38's (the tile's stages were up to date for this
commit, so none ran).

=======================  ==========  ====================================
stage                    time        result
=======================  ==========  ====================================
floorplan to grid        43 s
placement                241 s
tree                     608 s       setup +4.1 ps (SS), hold +7.6 ps (FF)
global route             465 s       setup -298.8 ps (SS), hold +9.9 ps
                                     (FF), first route without overflow
detailed route           stopped     1,518 markers after pass 5
=======================  ==========  ====================================

The first global route had no overflow (72 s; R36: 468 overflowed gcells
in 7 min 41 s). The stage's own repairs held setup at +1.5 ps and hold at
+10.0 ps, and then its port step found 259 inputs without a buffer of their
own::

    input buffers added: 259
    output buffers added: 2

In the tree stage, hold repair had put a delay cell between each injection
port and its port buffer, so the ports drove HB4xp67 cells. The new port
buffers went in at the pins, and the legalization after them moved 36,351
cells by up to 29.1 um. The old port buffers, which the delay cells now
drive, were pushed along the crowded band: ``input13248`` of ``inj_data[236]``
stood at (199.7, 2.7) um after placement, at (187.9, 5.4) um after the
tree and at (151.5, 2.2) um after this step, 50 um from its pin. The stage
ended at -298.8 ps at SS on that input (a 57.7 fF net with 372.9 ps of
wire delay into ``u_feeder/beat[236]``) and -72.6 ps on the next one, and
its incremental route ended with 36 gcells one or two tracks over, at the
west strip's edge (x = 164.2 um) and at the corner of ``u_tile_1``.

The detailed route ran passes 0 to 5 (32,869, 12,105, 11,427, 2,885, 1,792
and 1,518 markers; R36 had 29,108 after pass 0 and 207 after pass 5) and
was stopped, since the setup miss would have stayed in the routed top.

Fix (``c0e12e8``): both hold repairs of the top hold the nets of the ports
(``setDoNotTouch``) while they run, so the delay goes in behind each
port's buffer. From this run's placement, the tree and global-route
stages with the fix (five threads, in a scratch folder) gave::

    input buffers added: 0
    output buffers added: 2
    setup WNS (SS)            5.2 ps
    hold WNS (FF)            10.0 ps

with no overflow in any of the stage's routes. The next run (R41) is that
commit.
