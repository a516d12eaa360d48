R9: tile with the stitching fixes
=================================

The tile from global placement on, with the scripts of commit ``4836999``
(chains through one clock gate's flops at a time, buffered scan ports, the
shared constant net kept), ``make handoff-ns_tile THREADS=8``.

The routed tile (``final.png``):

.. image:: img/R9_ns_tile_routed.png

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
and 7 (M3 and M4 spacing, for two passes) to none, at 9 to 16 minutes a
pass.

``signoff run signoff/ns_tile.toml`` on the result ended in SIGNOFF FAIL,
where the failed items were pending rows that no longer fail. With those
rows removed, ``signoff run signoff/ns_tile.toml --record`` (which wrote
``runs/signoff.csv``) gave 23 checks passed and four open, each on the
pending list with R9's figures.
Equivalence with the RTL and the synthesized netlist, power (10.2 mW),
IR drop (0.18%, limit 1%), DRC, LVS, routing, crossings and the SDC checks
passed, so the stitching fixes hold. Open::

    slack        setup -25.5 ps at SS (12 endpoints), hold -25.6 ps at FF (7)
    clocks       clock slew 61.6 ps at TT on 4 flops (at most 60)
    electrical   20 pins over the 320 ps slew limit at SS (worst 540.4 ps)
    gatesim      the feeder assertion fails from 2 of 4 starts

The flow's own report after extraction read the same setup slack (-25.5 ps
at SS). Setup lost 21.6 ps from global to detailed routing, on the
accumulator's target path (``u_engine/m3_phase[0]`` to
``u_accumulator/target_held[31]``), and the hold repair of global routing
was partly undone by the clock nets' routing. The project's own checks on
the final database: the floorplan check passes except utilization (61.4%
against 58 +-2), the scan shift passes all five chains of the routed
netlist, and the four-state simulation of the routed netlist passes.

============================  ==========  ==========
figure                        R7          R9
============================  ==========  ==========
setup WNS at SS               -4.5 ps     -25.5 ps
hold WNS at FF                -1.9 ps     -25.6 ps
equivalence                   96 regs     pass
power, IR drop                not run     10.2 mW, 0.18%
standard cells                29,733      26,436
utilization                   64.0%       61.4%
============================  ==========  ==========
