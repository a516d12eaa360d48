R41: the top with the ports' nets held during hold repair
=========================================================

R40's global-route stage pushed the injection inputs' port buffers along
the band after its hold repair had put delay cells in front of them
(``R40_top_corner_strips.rst``). Commit ``c0e12e8`` holds the ports' nets
(``setDoNotTouch``) while either hold repair of the top runs, so the delay
cells go in behind the port buffers.

``make gds-glomma_ns THREADS=8`` at ``c0e12e8``, in R40's build folder: the
stages up to placement are R40's (their inputs did not change), the tree
stage and everything after it ran again. The tile is R38's; its whole
sign-off run on this commit's checkout (``signoff run -j 6
signoff/ns_tile.toml``) ended as R38's::

    SIGNOFF PASS ns_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and the project's tile checks passed on the final tile: floorplan
(utilization 59.9%, SLVT 1.3%), scan shift (5 chains, 1,894 cycles) and the
four-state simulation.

=======================  ==========  ==========================================
stage                    time        result
=======================  ==========  ==========================================
tree                     688 s       1,127 delay cells for hold, setup +4.1
                                     ps (SS), hold +5.8 ps (FF)
global route             396 s       first route without overflow (91 s);
                                     no port buffer added; 1,293 delay cells;
                                     setup -0.7 ps (SS), hold +10.0 ps (FF);
                                     no incremental route ended congested
detailed route           over 2 h    9 markers from pass 19 to pass 42,
                                     8 after pass 43; not finished
=======================  ==========  ==========================================

The first global route took 91 s with no overflow, where R36's took 7 min
41 s and left 468 overflowed gcells, and none of the stage's incremental
routes ended congested (R40: 36 gcells). The stage took 396 s (R36: 2,776
s). Its port step found every input buffered::

    input buffers added: 0
    output buffers added: 2

The detailed route (12 threads, as the stage pins) started from 29,412
markers after pass 0 (R36: 29,108). It stood a little above R36's up to
pass 5 (236 against 207) and fell faster after it (71 against 127 after
pass 9, 14 against 110 after pass 12). It reached 9 markers at pass 19 and
stayed there through pass 42, while R36's route ended at 22 after pass
57. Pass 43, a pass over the stubborn tiles, took 36 min 39 s and left 8
markers, where R36's passes took 13 minutes at most. The route was in pass
44 when these results were written, so this record has no routed database,
no marker locations and no sign-off of the top. The first passes ran beside the tile's sign-off run and a CI run
(the first three passes took 37 minutes, R36's 32).

The placed top (R40's placement, which R41 kept), with the band free of
cells beside each side of the spine's foot:

.. image:: img/R41_glomma_ns_placed.png

Still to do on this commit: let the route end (or find where the 9
markers are and why pass 43 stalls), then the Vt and hold stages, the
final stage, the top's sign-off and the flat timing.
