R6: second repair after legalization
====================================

``make place-ns_tile abstract-ns_tile place-glomma_ns`` on commit ``8e5ec57``
(6 threads), with a second ``repair_design`` and ``repair_timing`` on the
legal placement and an incremental legalization after it. This is the
placement of record for both levels.

From ``build/ns_tile/reports/place_summary.txt``::

    worst slack (SS)         7.1 ps
    total negative           0.0 ps
    standard cells         24202
    cell area             3734.6 um2
    utilization             57.3 %
    SLVT share               0.3 %
    worst accumulate loop path:  7.1 slack (MET)

From ``build/glomma_ns/reports/place_summary.txt``::

    worst slack (SS)        -0.5 ps
    total negative          -0.5 ps
    standard cells         36061
    cell area             5250.5 um2
    core area           101968.6 um2
    utilization             48.6 %
    SLVT share               1.9 %
    worst accumulate loop path:  0.7 slack (MET)

The top's worst path is now the interface solver's M2 add
(``u_product_sum/m2_rows[109]`` to ``m3_product_sum[42]``), and the side-bus
paths of R5 pass. Both levels are within the target of -59 ps at SS with
5% OCV and 35 ps uncertainty, with ideal clocks.

==========================  ==============  ==============
figure                      R5              R6
==========================  ==============  ==============
tile WNS / TNS (ps)         +1.4 / 0.0      +7.1 / 0.0
tile accumulate loop (ps)   +5.3            +7.1
top WNS / TNS (ps)          -142.5 / -280.1  -0.5 / -0.5
top accumulate loop (ps)    +3.8            +0.7
top standard cells          35,137          36,061
top utilization, flat       48.4%           48.6%
==========================  ==============  ==============

Cells at synthesis: the tile 23,436 (register file 8,626, product sum 4,474,
three lanes 2,505, engine 1,883, accumulator 786, round 434, sequencer 3,246
with its three queues of 271), the top 31,444 (interface solver 20,840,
collector 3,615, side buses 3,195, feeder 1,626, step sequencer 749,
configuration 465, APB bridge 370). Scan flops: 4,094 in the tile (five
chains), 5,929 at the top with 10 synchronizer flops left out.

Run times: tile 11 s synthesis, 68 s global and 32 s detailed placement; top
146 s global and 88 s detailed placement.

.. image:: img/R6_ns_tile_placed.png

.. image:: img/R6_glomma_ns_placed.png

Open after this run: the top's flat utilization is 48.6% against 52%. Not run:
clock trees, routing, hold at FF, scan stitching, flat timing.
