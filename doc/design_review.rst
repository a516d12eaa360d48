Design review
=============

The plan was reviewed twice by reading it against the requirements, once
before any design work (R1 to R15) and once after the specification had been
started (S1 to S5). Each finding below gives the failing case, its severity,
the fix now in the design or the reason for none, and the test or run that
covers it. A testbench run is named by its plusargs (``test=workload``), a
model test by its name in ``model/test_model.py``, and a flow run by its
record in ``runs/``. Where the covering test or run has not been run yet, the
status column says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 10

   * - id
     - severity
     - failing case
     - fix
     - test or run
     - status
   * - R1
     - serious
     - Four 80 um tiles and a 43 um spine need 363 um before any channel,
       against a 360 um die, so the die was narrower than its row of tiles.
     - The outline is derived from the sum of widths and heights. Band and
       channels are sized from their crossings, and the arrangement changes
       before RTL freeze if 52% cannot be reached.
     - Floorplan check in CI (outline 1.6:1, channels, utilization at both
       levels) on the first placed top, and the outline derivation in the
       specification.
     - run R17: 52.1% flat on the routed top (52 +-2) in
       ``scripts/check_floorplan.tcl``
   * - R2
     - serious
     - The feeder sat in a 9.6 um strip between the two buffers. Rows under
       14 um beside a macro get no taps, so a cell there is 42 um from a tap.
     - The strip between the buffers holds routing only and is covered by a
       placement blockage. The feeder sits in the band.
     - ``signoff run --early`` tap rule on the placed top, and the floorplan
       check (no cell in a strip under 14 um).
     - run R17: the floorplan check on the routed top failed keep_out (953
       cells in 24 strips, as the check then measured); run R21: 0 cells in
       12 strips at the top's global route with the present check. The
       early tap rule runs in CI on the top's synthesized netlist only
   * - R3
     - serious
     - Per-tile buses through per-column registers put about 1,200 wires
       across the spine's edge, against 656 tracks in an 18 um band.
     - One input bus and one output bus per side, time-multiplexed in the
       buffer slots and tagged with the tile number. Band and channels sized
       at 70% of the M4 and M6 tracks.
     - Top global route with no overflow, with the congestion map in its run
       record.
     - run R21: the top's global route ends with no overflow (742,818 um
       of wire), 22.4% of the capacity used
   * - R4
     - serious
     - Loading a node through stage A took three issues, so a chain node
       needed 9 issues in 8 cycles and a chain step reached about 1,181
       cycles.
     - A load writes all three phases of a slot in one cycle. Every node takes
       eight cycles in each sweep, bound by its two transfer slots, and the
       budget is about 1,125 cycles for either topology.
     - ``test=workload`` and ``test=chain``, each printing its step cycles,
       both at most 1,200. ``test=chain`` also shows from its step length
       that operands are read six cycles after the read that completed them.
     - passes in ``make ci``
   * - R5
     - serious
     - Two rows of one block a word need 288 words for 144 blocks, against
       256.
     - Two blocks in three words with a 60-bit control field, 30 bits a
       block. The generator rejects a subtree that does not fit.
     - Model tests ``rejects_more_than_256_words`` and ``case_sizes_fit``.
     - passes in ``make model``
   * - R6
     - minor
     - A prefetched z value and the junction voltage could reach a tile on
       its single input bus in the same cycle.
     - The input bus of a side carries at most one transfer a cycle. Fetched
       words have priority and the junction voltage waits for a free cycle.
     - RTL assertion on each side input bus, and the bit-exact workloads.
     - passes in ``make ci``
   * - R7
     - serious
     - With synchronous resets behind the synchronizer, ``inj_ready`` was
       still 1 at the first edge after ``rst_n`` fell, so the engine counted
       a beat that the feeder dropped.
     - The synchronizer output gates ``inj_ready``, ``volt_valid``,
       ``step_done`` and ``apb_pready``. Together with S2 the ports change
       only after a clock edge, and the domain's reset interval is defined
       from its synchronizer.
     - ``test=reset_core``, ``test=reset_apb`` and ``test=reset_min`` check
       continuously that no handshake completes in reset.
     - passes in ``make ci``
   * - R8
     - serious
     - A reset of one domain alone left two copies of the configuration that
       disagreed.
     - One copy of the configuration, in the core domain, behind the APB
       bridge. An access while the core is in reset ends with
       ``apb_pslverr``.
     - ``test=reset_apb`` (step completes bit-exact), ``test=reset_core``
       (reset values, error during reset, access in the first cycle after).
     - passes in ``make ci``
   * - R9
     - serious
     - A step and a coefficient load met on the injection port with no
       defined outcome.
     - ``inj_kind`` on every beat, with the outcomes of
       ``doc/interface.rst`` (Requests that meet).
     - ``test=conflicts``.
     - passes in ``make ci``
   * - R10
     - serious
     - The result was rounded before the scale was applied, so it was rounded
       twice.
     - The scale sets the rounding position and W rounds once.
     - ``test=rounding`` at exact halves for scales 0 to 6, and the model test
       ``close_rounds_exact_halves_to_even`` for every scale.
     - passes in ``make ci``
   * - R11
     - serious
     - A node with 42 or more children can pass 2^55 and wrap.
     - The generator bounds every phase sum and lowers the scale or rejects
       the subtree.
     - ``test=bound`` (bit-exact near the bound) and the model test
       ``rejects_a_node_with_too_many_children``.
     - passes in ``make ci``
   * - R12
     - minor
     - Four chains of about 1,000 flops cannot hold a tile at 24 slots.
     - A tile has its flop count divided by 1,000, rounded up, chains.
     - Scan shift simulation through every chain, with chain lengths in its
       run record.
     - run R9: five tile chains of 818 and 819 flops pass on the routed
       netlist, and in ``make ci`` on the placed tile. Run R25: the top's
       44 chains shift 4,160 cycles on the final netlists of both levels.
   * - R13
     - minor
     - The step cycle counter ran on ``pclk`` and crossed as a multi-bit value
       without a handshake.
     - The counter runs on ``clk``, freezes at ``step_done`` and is read
       through the bridge.
     - ``test=workload`` reads ``STEP_CYCLES`` and compares it with its own
       count. ``test=conflicts`` does the same for a step whose first node
       beat was accepted before the previous step's last voltage beat.
     - passes in ``make ci``
   * - R14
     - minor
     - Hold inside a block reads 4 to 6 ps worse in flat timing.
     - The tile's flow repairs hold with an 8 ps margin beyond the 8 ps
       uncertainty (sign-off +8.1 ps at FF, run R38).
     - The flat timing script at FF.
     - run R25: flat timing on the final netlists of both levels reads
       hold +1.2 ps at FF in both modes, at a top register
       (``u_config/scale[16]/SI``); the worst inside a tile is +3.0 ps
       (``u_tile_6``), where the tile alone reads +8.0 ps at FF in
       sign-off (run R24)
   * - R15
     - minor
     - An interface solver built from tile modules at 16 slots would take
       most of the top's area.
     - The solver has its own slot count (9, what the trunk program needs).
     - Cell counts per unit at the first synthesis.
     - run R6: the solver is 20,840 cells, so the top is about 31,000
       cells against a plan of 17,000. Open: corrected plan stated.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 10

   * - id
     - severity
     - failing case
     - fix
     - test or run
     - status
   * - S1
     - serious
     - With coefficient beats accepted only while no step runs, a
       coefficient beat held by the engine when ``step_start`` arrives (or one
       between node beats) blocked the node beats behind it, so stream-in
       never ended and only ``rst_n`` recovered.
     - Coefficient beats are also accepted during stream-in, when the tiles
       are idle. Stream-in ends only after every accepted coefficient word is
       written.
     - ``test=conflicts``: a coefficient beat pending at ``step_start`` and
       one between node beats, each step bit-exact.
     - passes in ``make ci``
   * - S2
     - serious
     - With asynchronous assertion, the synchronizer output fell inside the
       engine's setup window, so port handshakes changed between edges and
       synchronously reset flops sampled an untimed edge.
     - Both edges of each reset are synchronized by two flops without
       asynchronous clear, and the minimum reset lengths include their delay.
     - ``test=reset_core`` and ``test=reset_min`` (no handshake in reset,
       checked from the second edge after the reset input falls), and the
       reset's synchronizer crossing in sign-off. ``test=reset_min`` starts
       from a random state with a power-on reset at both minimum lengths.
     - passes in ``make ci``
   * - S3
     - serious
     - The overflow bound left out the loaded value. At a shift of 24 a load
       of 0x7FFFFFFF is already 2^55 - 2^24, and one more product wraps.
     - The bound counts ``2^h`` for a sum opened by a load.
     - Model test ``rejects_a_sum_that_only_the_load_pushes_past_the_bound``
       (scale 7, both signs).
     - passes in ``make model``
   * - S4
     - serious
     - The top's IR-drop run saw only the top's own cells and SRAMs, not the
       current that the eight tiles draw through its mesh.
     - The top's IR run loads each tile instance's supply pins with the
       routed tile's power under the sustained workload, its SRAM included,
       and fails if that figure is missing.
     - Top IR-drop run at sign-off.
     - closed: sign-off's IR check on the routed top, with each tile
       instance loaded by the routed tile's power, read 1.85% against 2% on
       R25 (1.93% on R17); the tile itself reads 0.253% against 1% (R24)
   * - S5
     - serious
     - A register stage for the north-row tiles' buses in the horizontal
       channel had no legal site, because a strip under 14 um beside a macro
       holds no cells.
     - No cells in the channels. The north-row tiles' buses cross the
       south-row tiles on M7 unbuffered, and their only registers are the
       side-bus registers in the band and the tiles' boundary registers. The
       tile's port budgets allow for that crossing.
     - Floorplan check (no cell in a channel), and placed timing of the top.
     - run R17: the floorplan check on the routed top passes the channels
       (10.80 um)

Found in runs
-------------

Faults that the plan did not foresee and a flow run brought out.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 10

   * - id
     - severity
     - failing case
     - fix
     - test or run
     - status
   * - F1
     - serious
     - The tile's timing views gave each input a setup and a hold check taken
       at the transition of the SDC's driving cell (about 15 ps) and no
       transition limit, so neither the top's repair nor its sign-off saw the
       transitions at the tiles' pins. On R25, 927 of the 1,256 data input
       pins of the tiles took over 320 ps (up to 1.6 ns), and
       ``u_tile_0/scan_in[2]`` read +160.1 ps of setup with the views and
       -28.7 ps in flat timing.
     - The views are written with no driving cell, each data input at 200 ps
       at the slow end and 0 ps at the fast end, and the budget as each data
       input's ``max_transition`` (``flow/abstract.tcl``,
       ``doc/interface.rst``). The top's constants get a tie cell at each
       load. Flat timing checks transition and load on the flat netlist.
     - Flat timing's ``slew`` and ``capacitance`` checks at SS and FF in
       ``make signoff``; the bad input ``tests/checks/slow_wires.tcl`` in
       ``make ci``.
     - open: the check fails on R25 (1,138 pins at SS) and passes its bad
       input in ``make ci``; on R43 flat timing finds 81 pins over their
       limit at SS (worst 581.8 ps, ``wire13743/A``, the input of a wire
       buffer in the band on a side-bus span) and none over its load; how
       many of them are tiles' inputs was not counted
   * - F2
     - serious
     - Timing-driven global placement keeps the buffers of its own repair,
       and left some on the top's feedthroughs far from their nets:
       ``scan_in[33]`` at the north edge reached ``u_tile_6`` in the
       north-east through a BUFx24 at the die's south-west corner, with
       1,010 ps at the tile's pin and -148.0 ps of setup after the tree.
     - The placement stage takes every buffer off the nets that join a port
       or a cell to tile pins through buffers alone, and repairs them again
       from their ends (``flow/tile_nets.tcl``).
     - The top's placement and tree reports; sign-off's slack on the scan
       inputs into the tiles.
     - fixed in R26: after the tree the worst scan input into a tile read
       -2.4 ps instead of -148.0 ps; the global placer's trees into the tiles
       are taken out the same way
   * - F3
     - serious
     - The tile's timing views carry no load limit on their outputs, so the
       top's repair never sees the load on a tile's output driver: in R26's
       flat timing 17 scan outputs of the south-row tiles, which run to
       their ports at the north edge, loaded the tile's BUFx3 with up to
       112.2 fF (at most 92.2 fF).
     - The views carry each output's driver limit as ``max_capacitance``
       (``flow/abstract.tcl``), the load inside the tile being the pin's
       capacitance, which a timer adds to the net. The top's ECO can also
       buffer each tile output over 50 fF (``flow/top_repairs.tcl``).
     - Sign-off's ``capacitance`` items and flat timing's ``capacitance``
       check on the top.
     - open: on R33, built on views with the limits, sign-off saw the 14
       scan outputs of the south-row tiles over 92.16 fF (up to 111.4 fF),
       which ran to ports at the north edge; with those ports moved to the
       side edges (R35), R36's sign-off sees one, ``u_tile_7/scan_out[2]``
       at 99.2 fF; R43's sign-off and flat timing see none, at every
       corner in both modes
   * - F4
     - serious
     - Where the band meets the spine (x 170 to 180 um, y 0 to 50 um) the
       routed top leaves gcells with no free track (in R27's ECO, 39 gcells of
       capacity 0 along ``u_tile_1``'s east edge, x 173 to 177 um, y 27 to
       146 um): the top's ECO, whose global route
       counts the kept wires, sent the slew repair's new nets there round
       ``u_tile_1`` (496.5 um of guides for a 100.3 um span, -299.5 ps at SS
       in R27); in R29 two flops, at (202.3, 103.1) um in the spine and at
       (124.3, 22.4) um in the band, lost their access points during the
       route.
     - Open: the corner needs capacity from the floorplan or the placement.
       Regions that keep the spine's logic out of the band found no room in
       the spine (R31), and a last slew repair at the global route left
       more pins over their limit than it found (R33).
     - The ECO's global route and the extracted timing after it (R27 to
       R29); the routed top's markers and slew pins (R33).
     - open: R33's route left R26's 7 markers at (175.5, 34.2) um and 261
       slew pins; R36's global route ended with 468 overflowed gcells, all
       in the column x 170 to 180 um below y 60 um, with M6 guides inside
       ``u_tile_1``'s obstruction, and its route left 22 M6 shorts there
       and 359 slew pins (``runs/R36_release_run.rst``). Since R39 the band
       is kept free of cells for 14 um beside each side of the spine, hold
       repair uses the kit's delay cells behind the ports' buffers, and the
       global route uses 0.15 on M2 to M6 (``runs/R39_top_corner_trials.rst``,
       ``runs/R40_top_corner_strips.rst``). In R42 and R43 no global
       route overflowed, R42's detailed route left one M3 marker at the
       spine's foot, which the route-fix stage cleared, R43's none, and
       sign-off's routing, DRC and LVS pass
       (``runs/R43_top_port_skew_and_buffers.rst``); 84 slew pins stay on
       the spine's long spans
