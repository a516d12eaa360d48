R17: the top's clock gates, global route without overflow, and the first routed top
====================================================================================

Following R16, whose global route ended with 4,445 overflow beside the
spine, mostly on the injection inputs' hold buffers.

Cause
-----

R16's hold report at FF on the global route shows why every injection input
took six hold buffers::

    299.9 ^ u_config/load_pointer[1]$_SDFFE_PN0P_/CLK   (the inputs' reference, the mean)
    ...
    450.2 ^ u_feeder/beat[242]$_DFF_P_/CLK               (the capturing register)
    -56.2   slack (VIOLATED)

The feeder's port gate (``u_feeder/u_port_gate/u_icg``) hangs on a leaf of
the register tree and drives a subtree of three levels, so its 257 registers
came 84 ps after the mean of the gated registers at SS (560.8 against
477.2 ps, placement parasitics with the tree's own wire setting) and 150 ps
after the inputs' reference at FF, where the gated branches' wires do not
speed up as the cells do. The input budgets count from the mean arrival
(``at_mean_arrival``), so each of those inputs needed that much delay.

Fix
---

``flow/cts_glomma_ns.tcl`` now hangs a clock gate one level higher up the
tree, on the net that drives its present driver, while the gate's registers
come more than 15 ps after the mean of the gated registers (four levels at
most). A gate whose registers mostly capture the stream and step inputs
(``inj_*``, ``volt_ready``, ``step_start``, found from the timing paths) is
taken to 25 ps ahead of that mean instead. A buffer that is left without
loads is removed. The free registers are then delayed to the gated ones as
before.

=======================================  ==========  ===============  ===============
after the tree (flow's figures)          R16         gates at +15 ps  ports at -25 ps
=======================================  ==========  ===============  ===============
gate levels hoisted                      0           3                5
feeder's port gate, SS                   560.8 ps    482.6 ps         432.5 ps
hold buffers inserted                    2,340       1,429            825
setup WNS / TNS, SS                      -2.3 ps /   -15.2 ps /       -3.6 ps /
                                         -9.0 ps     -109.0 ps        -5.1 ps
hold WNS, FF                             +1.8 ps     +1.5 ps          +1.5 ps
cells / area                             41,448 /    40,463 /         39,842 /
                                         6,015 um2   5,935 um2        5,889 um2
global-route overflow                    4,445       94               0
=======================================  ==========  ===============  ===============

The middle column is commit ``5e9b693``'s script before the port rule was
added, run with ``make grt-glomma_ns THREADS=8``; the last is commit
``5e9b693``. Registers' mean arrival is 544.7 ps at SS after the tree, the
tiles' pins 286.8 ps (251.1 ps inside), the SRAMs 492.9 to 505.5 ps against
a target of 494.7 ps.

The tree stage of the last column ran in a build folder of its own with 6
threads and its database was taken into ``build/glomma_ns`` with its stage
hash written for ``THREADS=8``; the middle column's run with 8 threads gave
the same figures as one with 6 threads (gates hoisted, arrivals, hold
buffers, and slack to the 0.1 ps).

Global route
------------

``make grt-glomma_ns THREADS=8`` (570 s), router settings of R15 and R16::

    M4              746989        225482           30.19%             0 /  0 /  0
    M5              750349        195244           26.02%             0 /  0 /  0
    M6              512310        104222           20.34%             0 /  0 /  0
    M7             1239521        144520           11.66%             0 /  0 /  0
    Total          5023866       1123276           22.36%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 740997 um
    [INFO GRT-0303] Global routing runtime = 00:03:13

Timing on the global route before repair: setup -69.1 ps (TNS -4,046.1 ps)
at SS on the solver's multiply (``m1_coefficients`` to ``m2_rows``), hold
-30.6 ps at FF on the injection inputs. repair_design inserted 423 buffers
on 260 nets for 263 slew misses; repair_timing swapped the threshold voltage
of 1,205 cells and added 5 hold buffers. After repair: setup -29.3 ps
(TNS -177.0 ps, 12 endpoints) at SS, hold -7.7 ps (TNS -12.1 ps) at FF on
two scan data inputs in the solver's accumulator, 40,516 cells, 5,962.1 um2.

What the global route leaves: the flow's check lists 288 pins over the
320 ps slew limit, up to 1,128.7 ps. 253 nets have guides more than twice as
long as the span of their pins (and 40 um longer), most of them repair
buffers' nets between the band (y 24 um) and the spine (y 80 um) at x 147 to
181 and 229 to 262 um, with 320 to 360 um of guides for a span of 85 to
122 um, and the solver's register file inside the spine (50 to 70 um spans,
150 to 190 um of guides). The router cleared the overflow by those detours
where the band meets the spine. Two scan inputs (``scan_in[28]``,
``scan_in[29]``) run from the north edge to ``u_tile_5`` in the band with a
last unbuffered stretch of 247.7 ps (740 ps slew at the tile's pin), since
their ports stand on the north edge and the tile's pins face the band.

Detailed route, first pass
--------------------------

``make route-glomma_ns`` first stopped at once: the router refuses
``-bottom_routing_layer`` and ``-top_routing_layer`` (``DRT-0509``), so the
layer range now comes from ``set_routing_layers`` alone (M2 to M7; the
global route left no guide on M8). With 12 threads, pinned in
``flow/detail_route_glomma_ns.tcl``, the route took 29 minutes: 28,139
violations after the first round, 715 after the fourth, 0 at the end, and no
antenna violation. Final and GDS followed (commit ``04deb3d``).

The final stage's timing was not to be trusted: ``read_spef`` warned
``STA-1652 ... pin tile_clock_channel14188:200 not found`` on 1,000 nodes,
and the tiles' clock feed was timed without its wires (0.0 ps on each
stretch, 2.1 fF where the global route had 19.4 fF). ``insert_buffer`` gives
a new net the number of its buffer, so the tree's 972 inserted nets shared
their buffers' names, and the SPEF's node ``NAME:200`` was read as a pin of
the buffer. The first whole sign-off run of the top (on that database)
showed the same: ``parasitics`` found 972 of 39,341 nets with no or partial
parasitics, and Yosys could not read the netlist (``Cannot add cell
`\clock_delay_014220' because a signal with the same name was already
created``), so ``rtl``, ``structure``, ``crossings``, ``equiv``,
``gatesim``, ``power`` and ``ir`` could not run. That run's other verdicts:
``size``, ``placement``, ``macros``, ``grid``, ``routing``, ``antenna``,
``drc`` (214 of 1,066 windows, 1,471 s), ``lvs``, ``corners``, ``clocks``,
``sdc``, ``constrained`` and ``exceptions`` found nothing that fails, and
``bench``, ``coverage`` and ``mutants`` passed; setup -227.7 ps at SS in
``func`` (``scan_in[29]`` to ``u_tile_5/scan_in[4]``), hold -77.5 ps at FF,
425 pins over the slew limit at SS.

The tree script now renames every net that shares an instance's name
(``NAME_net``, 972 nets), and the stages from the tree on ran again.

Second pass: the run of record
------------------------------

Commit ``945fb25``, ``make gds-glomma_ns THREADS=8`` from the tree on. The
tree is as above (5 gate levels hoisted, 825 hold buffers, setup -3.6 ps,
hold +1.5 ps) with 972 nets renamed. Global route (609 s): overflow 0,
741,693 um; after repair setup -13.0 ps (TNS -19.5 ps) at SS and hold
-2.2 ps (TNS -4.1 ps) at FF. Detailed route (1,784 s, 12 threads): 26,905
violations after the first round, one left after round 64::

    violation type: Short
        srcs: net:u_side_west/_0978_ inst:u_tile_1
        bbox = (177.3330, 30.7840) - (177.7970, 30.8160) on Layer M6

Final (the flow's figures, SPEF read for each corner with no warning):
setup -14.0 ps (TNS -20.6 ps) at SS, hold -5.5 ps (TNS -25.7 ps) at FF,
40,489 cells, 5,959.8 um2. GDS streamed with no orphan cell.

.. image:: img/R17_glomma_ns_routed.png

Sign-off, ``signoff run -j 8 --record signoff/glomma_ns.toml`` on that
database (both modes, 39 minutes with the ECO running beside it, DRC 2,156 s)::

    OPEN  structure    4 of 6 items passed
          fail constant_output: 46 constant outputs not listed under [[allow]] ...
          fail unread_input: 7 unread inputs not listed under [[allow]] ...
    OPEN  electrical   0 of 13 items passed
    OPEN  slack        31 of 36 items passed
          fail setup/func/SS: -0.014002 ns ... 2 of 13465 endpoints miss, by 0.02058 ns in all
          fail hold/func/FF: -0.005523 ns ... 12 of 13460 endpoints miss, by 0.02574 ns in all
    OPEN  ir           error drop/VSS: power.sources: ['M9', 49.36, 254.0] lies on no wire of VSS
    OPEN  clocks       fail slew/func/TT: 82.759 ps (at most 60) ... 13 of 5939 pins over
    OPEN  routing      fail rules/Short/M6: 1 ... inst:u_tile_1 and u_side_west/_0978_ at 177.565 30.800 um
    OPEN  levels       fail ns_tile: build/signoff/ns_tile/report.json says OPEN
    figures: ... cell_area_um2=5895.5 wire_length_um=6.727e+05 power_mw=111.55 period_ns=1.176
             setup_slack_ns=-0.014002 hold_slack_ns=-0.005523 ...
    SIGNOFF FAIL glomma_ns (not signed off): 6 passed; failed: gatesim, size, equiv, rtl, crossings,
      placement, macros, grid, antenna, power, drc, lvs, corners, parasitics, sdc, constrained,
      exceptions, record; open: structure, routing, ir, slack, clocks, electrical, levels

Every check listed as failed there failed only because its row in
``signoff/pending`` was no longer needed ("nothing fails under the pending
row"): gate-level simulation, size, equivalence, the RTL checks,
crossings, placement, macros, grid, antenna, power (111.6 mW), DRC (214 of
the die's 1,066 windows), LVS (metal and vias traced to the cells' pins;
the kit has no LVS deck), corners, parasitics, SDC, constraints and
exceptions pass, and bench, coverage and mutants pass (survivors 25 and 28
as listed in ``runs/README.rst``). Those rows are removed.

Two misses were the project's: the feed point file
(``signoff/glomma_ns.bumps.toml``) was older than the power grid and held
VSS points that lie on no strap, so it was written again by ``make bumps``
(72 bumps; 360 VDD and 288 VSS points), and the constant ``volt_data``
bits (127:105 and 255:233, zero by the interface) and the unread
``apb_paddr[1:0]`` and ``apb_pwdata[31:27]`` are now listed under
``[[allow]]`` with their reasons. ``signoff run --only structure,ir`` on the
same database then passed both (IR drop 1.93% against 2%, 13.5 mV).

The project's own checks on the same final netlists:

==============================================  ===========================================
check                                           result
==============================================  ===========================================
``scripts/check_floorplan.tcl``, final          utilization 52.1% flat (52 +-2), SLVT 1.9%,
                                                aspect 1.600:1, channels 10.80 um, pins,
                                                layers (no wire above M7), chains, clock
                                                gates pass; keep_out fails (953 cells in
                                                24 strips under 14 um beside macros)
flat timing, func, SS                           setup -35.4 ps (TNS -1,097.4 ps), hold +2.8 ps
flat timing, func, FF                           setup +234.3 ps, hold -25.6 ps (TNS -588.4 ps)
flat timing, shift, SS                          setup +398.7 ps, hold +2.8 ps
flat timing, shift, FF                          setup +737.3 ps, hold -25.6 ps (TNS -588.4 ps)
``scripts/scan_shift.sh glomma_ns``             44 of 44 chains, 4,160 cycles, 0 failed
``scripts/four_state.sh`` on both final         PASS, no unknown control output in 400
netlists                                        samples of each clock
==============================================  ===========================================

Flat timing reads both final netlists and each instance's SPEF (240,906
nets annotated, 240,054 leaf cells). Its worst setup path enters
``u_tile_1`` from ``u_side_west/tile_in_data[113]`` through a 78.7 fF net
(``place10615``, 639 ps of wire) and the tile's input hold buffers; after it
come the tiles' own accumulator paths at -25.5 ps (R9). The hold misses at
FF are the tiles' own scan inputs of R9 (``g_slot[11].g_phase[1].value[51]/SI``
in every tile).

The slew misses lie on nets that the global route sent round the junction
of the band and the spine (see above); repair on the global route placed
buffers on them, but the detours stayed.

The top's ECO
-------------

``flow/eco_glomma_ns.tcl`` runs ``flow/eco.tcl`` with the top's router
layers (M8 at no capacity for the global router, M2 to M7 for the detailed
router). Its first run repaired 290 slew misses with 345 buffers, closed
setup (+0.07 ps) and added 57 hold buffers, then stopped in the detailed
route of the 820 changed nets around the kept wires::

    [ERROR DRT-1231] Pin u_solver/u_sequencer/g_window\[5\].word\[60\]$_DFF_P_/D does not have access point

The script now destroys every wire, keeps the unchanged nets' guides and
routes the whole top again. That run had 41,521 violations after its first
round, 3,528 after its fourth and 2,234 after its seventh, 50 minutes in,
and was stopped there to free the machine for sign-off; the final stage
reads the routed database of the detailed route, not the ECO's.

The whole run again on the same database with the configuration and
pending rows above (``signoff run -j 8 signoff/glomma_ns.toml``)::

    PASS  drc          3 of 3 items passed, 1617 s
    OPEN  levels       0 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN glomma_ns (not signed off): 25 passed; open: routing, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

Not done in this run: the top's ECO to its end, closing the slew misses
(they need the detours gone: room at the junction of the band and the
spine, or the repair buffers' nets routed first), the clock slew of the
register file's leaves, and the tile's misses of R9, which flat timing
repeats.
