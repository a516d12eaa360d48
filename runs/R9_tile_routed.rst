R9: tile with the stitching fixes
=================================

The tile from global placement on, with the scripts of commit ``4836999``
(chains through one clock gate's flops at a time, buffered scan ports, the
shared constant net kept), ``make handoff-ns_tile THREADS=8``.

After the tree (``reports/cts_summary.txt``) setup was +6.8 ps at SS and
hold +5.7 ps at FF, with 876 hold buffers and 26,236 cells (4,074.8 um2).
Global routing ended with no overflow (41.7% of the M2 to M6 resources).
Its repair reached +8.0 ps of hold, but the report after the last
incremental route read less, because the clock nets were routed again with
their non-default rule dropped where congested::

    setup WNS (SS)           -3.9 ps
    hold WNS (FF)           -40.4 ps
    hold TNS (FF)          -283.4 ps
    standard cells           26436

Detailed routing went from 17,753 markers through 5,157, 5,039, 649, 54, 18
and 7, and stayed at 7 (M3 and M4 spacing) in the seventh pass, at about
9 to 16 minutes a pass. The eighth pass had 3 markers at 90% when the
session's time for this landing ran out, so R9 has no final database, GDS,
views or sign-off run yet, and the tile's sign-off figures of record are
those of R7.
