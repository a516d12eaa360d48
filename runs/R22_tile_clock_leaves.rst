R22: the tile's clock leaves, input buffers and output load
==========================================================

R20's tile was open on two classes: clock slew at TT (75.6 ps on 44 flops,
at most 60 ps) and electrical (5 scan hops of the register file at up to
332.6 ps against 320 ps, and ``in_valid`` and ``tile_id[2]`` meeting logic
with no buffer). The top's global route of R21 also showed that the tile's
outputs, driven by ``INVx1`` cells (97 of 111 outputs in R20), could not
drive the 23 fF that the outer tiles' outputs carry across the channel.

Changes (commit ``3b31f4c``), judged at the global route:

* The tree builder's leaves are capped at 12 sinks within 30 um
  (``cts_cluster_size``, ``cts_cluster_diameter``). The builder took the cap
  for the register trees but kept leaves of up to 20 sinks under the
  register file's 45 clock gates.
* On the global route, every leaf whose registers see more than 60 ps at SS
  gets a second driver of the same cell on the same input net for its
  farther half (``flow/clock_leaves.tcl``, shared with the ECO). Done with
  odb edits between ``global_route -start_incremental`` and
  ``-end_incremental``, after ``repair_clock_nets``. Placed ahead of
  ``repair_clock_nets``, that command stopped with
  ``[ERROR EST-0104] inconsistent parasitics state``, and so did the first
  try, which made the edits without an incremental route.
* The SRAM's clock pin gets a driver of its own beside the pin, fed from the
  net above the nearest register leaf. In R20 it hung on
  ``clknet_leaf_10_clk_regs`` through 37 um of wire, and that leaf's eight
  registers saw 88.4 ps at TT.
* Every data input gets a ``BUFx2`` at placement where any of its loads is
  not a buffer (148 inputs), and again in each repair round of the global
  route (6 more in the first round, where hold repair had put delay cells in
  front of them).
* Slew is repaired at the global route with 20% in hand, not 10%.
* The tile's outputs are timed with 20 fF (was 5 fF).

``make grt-ns_tile THREADS=8``, then ``make route-ns_tile gds-ns_tile
abstract-ns_tile THREADS=8``:

====================================  ================  ================
figure                                R20               R22
====================================  ================  ================
after the tree, setup SS / hold FF    +4.8 / +7.0 ps    -2.9 / +4.1 ps
global route, setup SS / hold FF      +20.3 / +8.2 ps   +20.0 / +8.0 ps
leaves split at the global route      none              23 (60.0 to
                                                        137.8 ps at SS)
global route stage                    272 s             497 s
first detailed pass                   14,421 markers    13,850 markers
detailed route                        5,113 s           8,090 s
final (flow), setup SS / hold FF      not kept          +4.5 / +4.9 ps
====================================  ================  ================

The detailed route went from 13,850 markers through 4,153, 3,411, 378, 70,
14 and 14 to none. The last three passes took 17, 20 and 32 minutes for a
handful of markers, which is most of the difference from R20. Setup fell
15.5 ps from the global route to final (R20: it rose 3 ps).

The routed tile:

.. image:: img/R22_ns_tile_routed.png

Sign-off
--------

``signoff run -j 6 signoff/ns_tile.toml`` on the routed tile::

    SIGNOFF FAIL ns_tile (not signed off): 26 passed; failed: record;
    open: clocks, electrical

    setup +4.5 ps at SS (func)     hold +4.9 ps at FF, +11.8 ps at TT
    power 9.48 mW                  IR drop 0.253% (limit 1%)
    cell area 3,928.5 um2          utilization 59.9%

* electrical: ``port_buffers`` passes. Slew at SS is over the limit on 4
  pins by at most 0.3 ps (``u_engine/u_register_file/_08544_/A2``,
  320.3 ps).
* clocks: slew at TT 105.6 ps on 16 of 4,094 flops (R20: 75.6 ps on 44).
  The worst leaf, ``clknet_2_2__leaf_..._g_slot[11].g_phase[1].gated_clk``,
  was not split at the global route. Its driver's output slew is 33.7 ps at
  TT, and the wire adds 34.2 ps of delay and takes the slew to 105.6 ps at
  the farthest of its 18 sinks: 29.8 fF on a leaf that spans 17 by 33 um,
  with 4.2 kohm of wire resistance in all in the SPEF. The global route's
  estimate put all its sinks under 60 ps at SS, so that estimate does not
  foresee these leaves' routed resistance.
* record: power changed from the recorded 9.71 mW to 9.48 mW, beyond the
  record's tolerance. The record is written again with ``--record`` on the
  run that closes the tile.

The project's checks on the final database: floorplan check 0 failed
(utilization 59.9%, SLVT 0.9%, keep-out 0 cells), flat timing of the tile
alone setup +4.5 ps and hold +16.4 ps at SS in ``func``, accumulate loop
+16.4 ps at SS (``u_engine/u_accumulator/result[19]`` to
``g_slot[0].g_phase[1].value[52]``), scan shift 5 of 5 chains (819 flops
each, 1,894 cycles), four-state pass.

Detailed-route markers
----------------------

The first pass's markers were classified on a copy of R20's global-routed
database (one pass, 4 threads, 1,527 s, the same 14,421 markers):

=====================================================  =====  ===========
class                                                  count  share
=====================================================  =====  ===========
between two input pins of one cell                     6,252  43%
between routes only                                    4,508  31%
a pin and a passing route                              1,550  11%
scan flop pins                                         1,178  8%
the power grid's shapes and via pads                   870    6%
near the SRAM, taps, two cells' pins, tile pins        56     under 1%
=====================================================  =====  ===========

4,773 of the 5,274 M2 end-of-line keep-out markers lie between two input
pins of one cell, mostly ``AO221x1``, ``AO222x2``, ``OA222x2``, ``OA33x2``
and ``OA211x2`` (the register file's multiplexers). Their M1 pins stand
54 nm apart and each crosses three M2 tracks, so two pins reached on one
track leave a 26 nm gap against a 31 nm keep-out (1,403 markers exactly
26 nm wide). Padding, the grid, the SRAM and the pins are not the cause.
Two tries, each one pass:

* M2 adjustment 0.8 in place of 0.5 at the global route: 12,849 markers
  (-11%), with more on M4 and M5.
* The five masters barred in synthesis and repair: 11,359 markers (-21%),
  but synthesis moved to ``AO21x1`` and ``AO32x1`` with the same fault, the
  tile grew by 4% in cell area and 14% in cells past its outline, and the
  global route's repair stopped in the placer (SIGFPE in
  ``dpl::Opendp::pointOffMacro``).

Neither was taken into the flow, and neither was run to the end of a
detailed route. The route time is open.

ECO
---

``make eco-ns_tile THREADS=8`` on the routed tile (4,220 s) split 18
leaves over 60 ps at SS on the extracted routes (60.1 to 114.3 ps; the
worst leaf reads 114.3 ps at SS and 105.6 ps at TT, so on these wire-bound
leaves TT is not much below SS). 84 cells were new, moved or resized and
186 nets changed, and the route went from 3,681 markers to none. After
repair the ECO's own report read setup +12.9 ps and hold +16.4 ps at SS,
timed with no wires on the changed nets. Extracted after the route it
read::

    setup WNS (SS)          -20.1 ps
    hold WNS (FF)           -64.4 ps      TNS -1,262.0 ps

The worst hold path at FF captures through a split driver
(``clkbuf_2_2__f_..._g_slot[5].g_phase[0].gated_clk_split``), whose input
net now carries 47.2 fF and 71.3 ps of wire delay (214.1 ps of slew) from
the gate's tree buffer. A second driver placed at the centre of the far
sinks hangs on a long new wire of the net above, and the repair that follows
the split cannot see that wire. The ECO's database was not taken on, so
final and the views still come from the routed database.

Sign-off record
---------------

``signoff run -j 6 --record signoff/ns_tile.toml`` on the routed tile wrote
``runs/signoff.csv``, with the same figures as above::

    SIGNOFF OPEN ns_tile (not signed off): 26 passed; open: clocks, electrical
