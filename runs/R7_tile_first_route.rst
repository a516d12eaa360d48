R7: first routed tile
=====================

The tile's first pass from scan stitching to GDS, with the scripts of commit
``6feca20`` (chains stitched in order of location only), ``make`` with
``THREADS=8``. The design was then run through ``signoff run
signoff/ns_tile.toml`` in full. It decided two fixes to the stitching.

.. image:: img/R7_ns_tile_routed.png

Clock tree and global route
---------------------------

The tree builder put the 45 clock gates on a macro tree and the 4,094 flops
on a register tree with about 315 ps of insertion. Hold repair after the tree
found 2,265 endpoints, nearly all of them scan inputs, and inserted 3,354
hold buffers (4.5% of the area), because neighbours on a chain hung from
different clock gates up to 76 ps apart::

    Found 2265 endpoints with hold violations.
        0 | ... | -76.067 | -12431.216 | u_sequencer/g_window[1].word[0]$_DFF_P_/SI
    Inserted 3354 hold buffers.

Global routing ended with no overflow (38.9% of the M2 to M6 resources).
Detailed routing went from 16,276 markers after the first pass through
4,528, 4,173, 350, 50 and 4 to none, in about 62 minutes.

Sign-off findings
-----------------

* ``equiv`` and ``rtl``: 96 registers' next states differed from the
  netlist (``u_engine.g_lane[0].phase_value``). The stitching script took the
  tie cell off the constant net of ``scan_out[0]``, which the netlist shares
  with those registers' logic, so the net lost its driver. ``gatesim`` on the
  final netlist, ``power`` and ``ir`` failed from the same cause.
* ``electrical``: ``scan_out[1]`` met logic with no buffer.
* ``slack``: setup -4.5 ps at SS (5 endpoints, -13.8 ps in all), hold
  -1.9 ps at FF (2 endpoints, scan inputs).
* ``clocks``: clock slew at TT 66.8 ps on two flops (limit 60 ps).
* ``gatesim`` on the synthesized netlist: the feeder's assertion
  ``coefficient_beat_completes`` failed from the second random start and
  from all ones. This is open (see ``signoff/pending``).
* ``drc`` and ``lvs`` passed.

The flow's own report after extraction gave +131 ps of setup slack at SS
where sign-off gave -4.5 ps: extraction in a session with both corners
loaded annotated only one of them. The SPEF is now written and read back
for each corner (``flow/extract.tcl``), after which the flow's figures
equal sign-off's (-4.5 ps and -1.9 ps).

Fixes
-----

Commit ``327018b`` keeps a tie cell while its net has other loads, gives
every scan port a buffer of its own, and walks each chain through the flops
of one clock gate at a time. On the same placement the tree then needed 887
hold buffers instead of 3,354:

======================  ==========  ==========
after the clock tree    R7          R9
======================  ==========  ==========
hold endpoints          2,265       225
hold buffers            3,354       876
standard cells          28,719      26,236
setup WNS at SS         -2.0 ps     +6.8 ps
======================  ==========  ==========
