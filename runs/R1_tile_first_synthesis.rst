R1: first synthesis of the tile
===============================

The first synthesis of ``ns_tile`` at the planned 16 slots was run with the
flow's synthesis script before the flow was committed (RTL of commit
``10bdb2b``, synthesis settings as later committed in ``a4e9799``). Its purpose
was to set ``SLOTS``.

Cells per unit, from ``build/ns_tile/reports/synth_units.txt``::

    28255 4.13E+03 ns_tile
     2495  304.445 ns_engine$ns_tile.u_engine
      786  109.467   ns_accumulator$ns_tile.u_engine.u_accumulator
     2635  332.686   ns_lane$ns_tile.u_engine.g_lane[0].u_lane
    11941 1.91E+03   ns_register_file$ns_tile.u_engine.u_register_file
      434   45.315   ns_round$ns_tile.u_engine.u_round
     3200  535.523 ns_tile_sequencer$ns_tile.u_sequencer

The register file takes about 746 cells a slot (11,941 for 16 slots of three
56-bit phases with their clock gates, read and write muxes). Against the
planned 24,000 cells, 16 slots are 4,255 cells over, which is more than five
slots, so the lowest allowed count, 12, is nearest. The same run placed the
tile at 16 slots with a WNS of -5.4 ps at SS.

==================  ==========  ==========
figure              16 slots    12 slots
==================  ==========  ==========
tile cells          28,255      24,850 (R2)
scan flops          4,771       4,098 (R2)
chains              5           5
==================  ==========  ==========

Decision: ``SLOTS`` = 12 (commit ``d7ccf63``), and five scan chains per tile.
No placement or timing of the 16-slot tile was kept.
