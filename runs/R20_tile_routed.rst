R20: the tile routed with R19's flow, and its ECO
=================================================

Try F2 of R19 taken on with ``make route-ns_tile gds-ns_tile abstract-ns_tile
THREADS=8`` in a build folder of its own. Its flow is commit ``3dec163``'s
with ``-tree_buf BUFx12f`` still given to the tree builder, which left the
tree as it was without it (52 BUFx12f cells in R9 and in A). The SDC re-read
and SPEF re-read of commit ``32be444`` came after this run.

The routed tile:

.. image:: img/R20_ns_tile_routed.png

The detailed route went from 14,421 markers through 3,913, 3,573, 371, 42, 5
and 4 to none in 5,113 s on 12 threads (R9: 7,685 s), with no antenna
violation. Final read setup +23.3 ps at SS and hold +6.8 ps at FF, against
+20.3 ps and +8.2 ps at global route, so global route and sign-off now agree
within 3 ps.

``signoff run -j 6 --record signoff/ns_tile.toml`` (which wrote
``runs/signoff.csv``)::

    SIGNOFF OPEN ns_tile (not signed off): 26 passed; open: clocks, electrical

    setup +23.3 ps at SS (func)     hold +6.8 ps at FF, +13.8 ps at TT
    power 9.71 mW                    IR drop 0.173% (limit 1%)
    cell area 3,934.1 um2            wire 248,510 um

Slack, equivalence, LVS, DRC, routing, gate-level simulation (22 of 22),
bench, coverage and mutants pass. Open:

* clocks: slew at TT 75.6 ps on 44 of 4,094 flops (at most 60), on register
  file leaves that the BUFx8 root buffer drives, and 88.4 ps on
  ``clknet_leaf_10_clk_regs``.
* electrical: 5 scan inputs of the register file at up to 332.6 ps (limit
  320 ps) and 2 inputs with no buffer (``in_valid``, ``tile_id[2]``).

The project's checks on the final database: floorplan check 0 failed
(utilization 60.0%, SLVT 1.1%), scan shift 5 of 5 chains, four-state pass,
and flat timing of the tile alone (``LEVEL=ns_tile``) setup +23.3 ps, hold
+22.7 ps at SS and accumulate loop +45.7 ps at SS in ``func``
(``bypass_held`` to the register file).

ECO
---

``make eco-ns_tile THREADS=8`` on this routed database split 15 clock leaves
(65.0 to 98.0 ps at SS), added 17 slew buffers and 48 hold cells, and read
setup +14.3 ps at SS and hold +8.0 ps at FF after repair, with 234 cells
new, moved or resized and 481 nets changed. Its detailed route ended with
no marker (26 and 25 before the last passes), and the stage took 8,379 s.
The ECO's database was not taken through final or sign-off in this run, so
final still reads the routed one.
