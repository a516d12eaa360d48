R8: layer adjustment and ECO trials
===================================

Two trials on the tile that were stopped, and neither change was kept.

Global-route layer adjustment
-----------------------------

R7's detailed routing spent its first three passes on M2 end-of-line and M3
spacing markers, so a trial kept half of M2 and a third of M3 free in global
routing (adjustments 0.5 and 0.35, 0.25 elsewhere). Resources fell from
1,045,402 to 934,883 and usage rose to 49%. Timing on global-route
parasitics was then worse, -152 ps before repair against -123 ps in R7, and
repair ended at -302 ps (``out_data[70]``) where R7 reached -2.6 ps. The
incremental global route after repair did not finish in 30 minutes, and the
run was stopped. The adjustment stays at 0.25 on every layer.

ECO on the routed database
--------------------------

An ECO stage read R7's routed tile, extracted it, repaired setup and hold
(76 hold buffers and one resize), legalized the new cells, destroyed the
wires of every net whose pins changed or moved, and routed incrementally.
The detailed router reported pins that the new guides did not reach::

    Error: _009_ 3 pin not visited #guides = 45
    Error: checkConnectivity break, net in_addr[4]

and the run ended with a segmentation fault. A second try without locking
the unchanged cells reached 561,932 markers at 40% of the first pass with
the same messages. The stage was taken out of the flow, so the residual
slack misses stay in ``signoff/pending`` until an ECO route that works is
found.
