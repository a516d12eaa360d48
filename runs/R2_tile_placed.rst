R2: tile placed at 12 slots
===========================

``make place-ns_tile abstract-ns_tile`` on commit ``a4e9799`` (4 threads),
through scan swap, power grid, global and detailed placement with repair, at
SS with 5% OCV and 35 ps setup uncertainty, ideal clocks.

From ``build/ns_tile/reports/place_summary.txt`` and ``floorplan.txt``::

    worst slack (SS)        -8.1 ps
    total negative         -42.7 ps
    standard cells         28550
    cell area             4198.1 um2
    macro area            1404.5 um2
    core area             9660.6 um2
    utilization             58.0 %
    SLVT share               9.4 %
    core                    88.128 x 109.620 um
    die                     90.288 x 111.780 um

The worst paths are the 18x32 multiply in M1, written as one ``*``::

    -8.1 u_engine/g_lane[1].phase_value[7] -> u_engine/g_lane[1].u_lane/product[49]
    -6.5 u_engine/g_lane[0].phase_value[20] -> u_engine/g_lane[0].u_lane/product[43]

The worst accumulate-loop path (``bypass_held`` through the 56-bit add into
the register file) has +0.1 ps of slack. The placed tile is within the target
of -59 ps. The multiply closed only after Vt swaps, so it was restructured in
the RTL (R4).

Run times: synthesis 14 s, floorplan 5 s, scan swap 1 s, grid 12 s, global
placement 80 s, detailed placement and repair 151 s, views 10 s a corner.

.. image:: img/R2_ns_tile_placed.png

Not run: clock tree, routing, hold at FF, the scan chains (not stitched yet).
