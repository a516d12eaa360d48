R3: top placed
==============

``make place-glomma_ns`` on commit ``a4e9799`` (4 threads), with the tile's
views from R2, at SS with 5% OCV and 35 ps setup uncertainty, ideal clocks.

From ``build/glomma_ns/reports/floorplan.txt`` and ``place_summary.txt``::

    band wires                   625 (height 24.84 um)
    tile signal pins             266 (channel 10.80 um)
    buffer strip               11.88 um for 532 wires
    spine                      51.84 um
    core                     417.312 x 259.200 um
    die                      421.632 x 263.520 um (1.600:1)
    worst slack (SS)      -214.3 ps
    total negative      -186636.0 ps
    standard cells         39505
    utilization             49.5 %
    SLVT share               5.5 %

Timing
------

Every failing endpoint lies inside the interface solver (``u_solver``), 1,676
in all. The worst are its lanes' multiplies, and most of the rest the
accumulate write-back into its register file::

    -214.3 u_solver/u_engine/g_lane[1].phase_value[1] -> u_solver/u_engine/g_lane[1].u_lane/product[48]
    worst accumulate loop path:               -141.8   slack (VIOLATED)

The same lane path arrives at 1,326 ps here against about 1,130 ps in the
tile. The solver's 20,900 cells do not fit in the spine above the SRAMs and
spread into the full-width band, so its paths pick up wire segments of 40 to
50 ps (a segment of 77.7 ps into the lane's first XOR on the worst path). A
fence over the spine was tried during development and made the worst path
worse, because the fenced area was too dense. The multiply was restructured
in the RTL (R4), and the solver's placement is still open.

Utilization
-----------

The top holds 53,107 um2 of content on a 108,167 um2 core. The band, sized
for its 625 wires at 70% of the M4 and M6 tracks, sets the core height, so the
die comes out at 49.5% placed, against the target of 52%. Narrowing the spine
does not help while the height binds. The options are given in the
specification (Floorplan and clocking) and need a global route of the top to
decide.

.. image:: img/R3_glomma_ns_placed.png

Not run: clock tree, routing, hold at FF, flat timing across the tiles.
