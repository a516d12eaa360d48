Runs
====

Each run was made with ``make`` in a checkout of the named commit, with its
own build folder. WNS and TNS are at SS with 5% OCV and 35 ps setup
uncertainty. Up to R6 clocks are ideal and the figures come from
``reports/place_summary.txt``. From R7 on, routed figures are sign-off's
(``signoff run``, extracted, propagated clocks) and hold is the worst at FF
in ps. Utilization at the top is flat (every cell and SRAM of the design over
the top's core), and in the tile it counts its own cells and store.

===  =======  =========  ===========  =========  ===========  ======  ========  ===  ==========  ========  ==========================
run  commit   level      stage        WNS (ps)   TNS (ps)     hold    overflow  DRC  cell area   util.     decided
===  =======  =========  ===========  =========  ===========  ======  ========  ===  ==========  ========  ==========================
R1   10bdb2b  ns_tile    synthesis    -5.4       -29.0                               4,786 um2   57.9%     ``SLOTS`` = 12
R2   a4e9799  ns_tile    placement    -8.1       -42.7                               4,198 um2   58.0%     multiply binds the tile
R3   a4e9799  glomma_ns  placement    -214.3     -186,636                            5,592 um2   49.5%     solver's multiply, 52% open
R4   d24c85c  both       placement    -1.5 /     -1.9 /                              3,730 um2   55.6% /   carry-save multiply
                                      -20.2      -20.2                               5,115 um2   47.2%
R5   8c07765  both       placement    +1.4 /     0.0 /                               3,734 um2   57.3% /   repair after legalizing
                                      -142.5     -280.1                              5,110 um2   48.4%
R6   8e5ec57  both       placement    +7.1 /     0.0 /                               3,735 um2   57.3% /   placement of record
                                      -0.5       -0.5                                5,251 um2   48.6%
R7   6feca20  ns_tile    routed       -4.5       -13.8        -1.9    0         0    4,332 um2   64.0%     stitching: shared tie net
R8   6feca20  ns_tile    trials                                                                            no ECO, adjustment 0.25
R9   4836999  ns_tile    routed       -25.5      -112.5       -25.6   0         0    4,094 um2   61.4%     tile of record
R10  6feca20  glomma_ns  clock tree   -215.6     -42,491      -305                                         top clock structure
R11  07e2df5  glomma_ns  clock tree   -82.8      -16,855      +1.7                   6,094 um2             top's own tree
R12  e42c8ea  ns_tile    ECO trial    -5.1       not read     -16.8   0         0    4,097 um2   61.4%     ECO stage, own target
R13  07e2df5  both       gatesim                                                                           checks after reset edges
R14  07e2df5  glomma_ns  global rt.                                   160,764                              floorplan at tile pins
R15  07e2df5  glomma_ns  global rt.                                   13,000                               M7 over tiles, band full
R16  a06df22  glomma_ns  clock tree   -2.3       -9.0         +1.8    4,445          6,015 um2             SRAMs at the spine head
R17  945fb25  glomma_ns  routed       -14.0      -20.6        -5.5    0         1    5,896 um2   52.1%     gate hoisting, net names
R18  d519573  ns_tile    ECO          +10.0      0.0          +8.0    0         28   4,099 um2             ECO route stalls
R19  53520cf  ns_tile    global rt.   +20.3      0.0          +8.2    0              3,970 um2   60.0%     input minimum, HB cells
R20  3dec163  ns_tile    routed       +23.3      0.0          +6.8    0         0    3,934 um2   60.0%     tile of record, OPEN
R21  8fd7967  glomma_ns  global rt.   -11.7      -37.3        +3.0    0                          52.1%     tries worse than R17
R22  3b31f4c  ns_tile    routed       +4.5       0.0          +4.9    0         0    3,929 um2   59.9%     split leaves, OPEN
R23  b00c004  glomma_ns  global rt.   -22.7      -81.6        -51.0   4              5,743 um2             tree net long, no route
R24  b9e1cd0  ns_tile    ECO, Vt      +11.5      0.0          +8.0    0         0    3,933 um2   59.9%     tile SIGNOFF PASS
R25  0d7137e  glomma_ns  routed       -7.9       -18.0        +1.2    0         0    5,668 um2   50.9%     cells held at global rt.
R26  9cc2e29  glomma_ns  routed       -25.2      -326.7       -2.4    74        7    6,105 um2             views' input budget
R27  (1)      glomma_ns  ECO          -299.5     -26,506.3    +4.8    0         0    6,208 um2             ECO routes round corner
R28  (1)      glomma_ns  ECO                                                                               repair on guides crashes
R29  (1)      glomma_ns  ECO                                                                               route stalled, 9,359
R30  (2)      ns_tile    det. route                                                  4,069 um2             gate split: no faster
R31  (2)      glomma_ns  placement    -470.1                                                               regions: no room
R32  2f63b71  ns_tile    ECO, Vt      +26.9      0.0          +12.0   0         0    3,950 um2   60.1%     tile in 34 min, PASS
R33  100ae38  glomma_ns  routed, Vt   +3.7       0.0          -11.2             7    6,113 um2   51.5%     Vt closes setup
R34  20dcef8  ns_tile    ECO, Vt      +20.1      0.0          +8.0    0         0    3,925 um2   59.9%     hold 8 ps: FAIL
R35  34f39c9  glomma_ns  global rt.   -137.0     -1,649.2     +9.7                   6,097 um2             scan ports at the sides
R36  4f752ef  both       routed, Vt   +26.9 /    0.0 /        +12.0   0 /       0 /  3,950 um2   60.1% /   release 1.0: tile PASS,
                                      +23.1      0.0          -0.07   468       22   6,079 um2   51.4%     top FAIL
R37  44abf7b  ns_tile    ECO, Vt      +14.2      0.0          +8.0    0         0    3,934 um2   60.0%     hold 8 ps: port skew FAIL
R38  5a5fe3c  ns_tile    ECO, Vt      +18.9      0.0          +8.1    0         0    3,932 um2   59.9%     window gates: tile PASS
R39  0a6d9b3  glomma_ns  global rt.                                   0                                    corner strips, delay cells
R40  0a6d9b3  glomma_ns  global rt.   -298.8     -386.1       +9.9    36             6,149 um2             port buffers pushed: stopped
R41  c0e12e8  glomma_ns  det. route   -0.7       -0.7         +10.0   0         8    6,126 um2             port nets held: no overflow
R42  968a487  both       routed, Vt   +18.9 /    0.0 /        +8.1 /  0 /       0 /  3,932 um2   59.9% /   APB read repair: tile PASS,
                                      +2.7       0.0          +1.0    0         0    6,063 um2   51.3%     top OPEN
R43  271f005  glomma_ns  routed, Vt   +5.5       0.0          +1.3    0         0    6,076 um2   51.3%     port skew, port buffers met
===  =======  =========  ===========  =========  ===========  ======  ========  ===  ==========  ========  ==========================

In rows with two figures the first is the tile and the second the top.
R10's and R11's figures are the flow's after the clock tree (R10's before
legalization failed), R12's are sign-off's on a final database made from the
ECO's, R14's overflow is the global router's with no rounds against it, R15's is
what was left after 25 to 35 rounds, and R16's timing is the flow's after
the tree with its overflow from the global route that followed. R18's timing is
the ECO's own report after repair, and its DRC column the markers left when
its route was stopped. R17's
figures are sign-off's (utilization from ``scripts/check_floorplan.tcl``,
flat); its DRC column counts the detailed router's one short, and
sign-off's DRC deck passed. R1's
timing and area are those of its 16-slot placement, which was not kept. R23's figures
are the flow's after repair at the global route, and its overflow is that of
its first route, which is left to the detailed router. R26's timing is
sign-off's timing, routing and placement checks only (no DRC), its overflow
the last congestion report of its global-route stage, its DRC column the
detailed router's markers, and its cell area sign-off's; its four earlier
tries stopped at the global route (``R26_top_tile_input_transitions.rst``).
R27 to R29 ran the top's ECO on R26's routed database with the ECO script of
the commit that records them (marked (1)); R27's timing and cell area are
the ECO's own extracted report, its DRC column the router's markers; R28
stopped in repair before routing, and R29's route was stopped with 9,359
markers (``R27_top_eco.rst``). No sign-off run was made on them.
R30  (2)      ns_tile    det. route                                                  4,069 um2             gate split: no faster
stage script changed by hand (marked (2)): R30 was stopped after
the detailed route's second pass (4,976 markers), and its area is the
global route's; R31's WNS is placement's first repair in its second
try (``R31_top_fences.rst``). R32's and R34's figures are sign-off's, their
utilization sign-off's own (``scripts/check_floorplan.tcl`` reads the
same). R33's are sign-off's timing, routing and placement checks (no DRC),
its DRC column the router's markers and its utilization the floorplan
check's, flat; its incremental global routes wrote no congestion report (the
first route's lists 63 overflow); its Vt stage was wired into the Makefile at ``d0ba945``. R35's figures are the flow's at the end of its
global-route stage; its detailed route left 5 markers and its extracted
timing read +21.0 ps at SS and +11.7 ps of hold at TT, but its sign-off
run and its databases were lost with the machine that held them
(``R35_top_scan_sides.rst``). R36 is the release run, ``make signoff`` in a clean clone
(``R36_release_run.rst``): its figures are sign-off's, its overflow the top's
global route's, its DRC column the router's markers and its utilization the
floorplan check's. R37's and R38's figures are sign-off's, their
utilization the floorplan check's on the final tile. R39 is a set of tries on R36's databases and on
R40's placement and tree (``R39_top_corner_trials.rst``); its overflow is
the first global route's of the tree database with all three changes. R40's
figures are the flow's at the end of its global-route stage, its overflow
the last incremental route's (``R40_top_corner_strips.rst``). R41's
timing figures are the flow's at the end of its global-route stage, its
DRC column the detailed router's markers after pass 43, its route not
finished (``R41_top_ports_held.rst``). R42 built both levels on a new
machine; its figures are sign-off's on the top's layout after the
route-fix and hold stages of ``968a487``, its overflow the global route's,
its DRC column the markers after the route-fix stage and its utilization
the floorplan check's (``R42_top_apb_read_repair.rst``). R43's figures are
sign-off's on the top's layout after the net-fix, Vt and hold stages of
``271f005`` (hold at SS, +4.4 ps at FF), its overflow the global route's,
its DRC column the markers after the net-fix stage and its utilization the
floorplan check's (``R43_top_port_skew_and_buffers.rst``).

Bench
-----

``make ci`` on a clean clone of commit ``4836999`` (17.0 minutes on a loaded
machine, 24 passed, 0 failed): ``signoff run --only
lock,design,bench,mutants,coverage`` passes at both levels, with every run
bit-exact, ``bench_step_cycles`` 1,131 and ``bench_chain_step_cycles``
1,123. Coverage is 98.4% of lines and 98.1% of branches at the top and 100%
of both in the tile. The run ``test=reset_core`` now also resets the core in
the forward sweep and in back substitution and starts a step in the first
cycle after each reset, which must finish bit-exact.

Mutants pass their bars (tile 90.0% of all and 95.0% of control mutants,
top 93.3% and 100%). A surviving mutant needs a better test. Six were open,
and each was rebuilt by hand and run through the benches.

The tile now has a bench of its own, ``tb/ns_tile_tb.sv``, which
``signoff/ns_tile.toml`` runs as an extra bench in five runs. It plays the
top for one tile: it loads the program, answers fetches after a fixed delay,
keeps the tile's buffer words, sends the junction voltage after the
equivalent, and checks slots, voltages and the equivalent bit-exact against
the model (``equivalent_S.hex`` and ``junction_S.hex`` in each case). Its
runs at the tile, with ``signoff run signoff/ns_tile.toml --only
bench,mutants,coverage``:

=================================================  ======================================
run                                                result
=================================================  ======================================
``test=program,case=branching,tile=0``             4 programs bit-exact, ``out_hold`` 30%
``test=program,case=chain,tile=5,delay=6,seed=2``  2 programs bit-exact
``test=program,case=queue,tile=4``                 1 program bit-exact
``test=reset,case=branching,tile=2``               4 resets in mid-program, 5 programs
``test=ahead,case=branching,tile=4,delay=9``       4 directed programs and 1 case program
=================================================  ======================================

The extra bench counts for mutants and coverage only until a release, where
the design's own bench binds alone. That bench still meets the bars at the
tile (90.0% and 95.0%).

==========================================  =====  ======================================
mutant                                      level  outcome
==========================================  =====  ======================================
``reset_held`` stuck at 1                   tile   caught by ``test=reset``
``u_queue.count`` without its reset         tile   survives, changes no output
``fetch_tag`` without its reset             tile   survives, changes no output
look-ahead fetch lost                       tile   caught by ``test=ahead``
look-ahead lost behind second blocks        top    survives, timing inside a tile only
tile 4's fetch room reads buffer B's flag   top    caught by ``test=queue_top``
==========================================  =====  ======================================

With ``reset_held`` stuck at 1 the tile keeps the coefficient word that the
bench offers while the tile is in reset, so the program after the reset
hangs ("no done 4000 cycles after start"). The reset rule that the check
rests on is now written under Tile ports in the interface. The look-ahead
fetch is now written in the specification (Programs). The directed programs
hold a block back on the junction voltage, which the bench sends 40 cycles
after the equivalent, and the next block's fetch must leave before it. Both
mutants of the look-ahead fail there ("fetch of node 1 not requested before
the junction voltage").

The two lost resets cannot be caught. After a reset ``running`` and
``slot_armed`` are clear, so nothing is pushed or popped and no output reads
the queue count or the tag until the next ``start``, which clears both. The
proof does not finish in its minute, so they stay survivors.

At the top, the look-ahead changes only when a tile's fetches leave, and the
top's ports show that only in the step's cycle count. The one rule that the
documents give for the count is the bound of 1,200 cycles, which the bench
now checks on every step that runs with no injection gaps and with
``volt_ready`` high. The mutant was rebuilt by hand in tile 0 and run on the
seven cases in ``tests/cases``. No step count moved (1,119 to 1,135 cycles),
and tile 0's ``done`` came 0 to 4 cycles later. Tile 0 ends first, 39 to 47
cycles before the last tile. For the mutant
to break the bound, a case would have to make tile 0 the last to finish and
bring a correct step within a few cycles of 1,200, which would test one
timing rather than a rule, so no such case was drawn. The mutant stays a
survivor at the top, and the same logic is caught at the tile by
``test=ahead``.

For the fetch room, the case ``queue`` holds a tile 4 subtree that fills the
queue of buffer A while a fetch into it waits and nothing is popped, which
the tile bench reaches with fetches answered after 3 cycles. At the top's own
fetch latency that case does not reach the state. The case ``queue_top`` is
drawn by the same generator from seed 1037 (``queue_case`` in
``model/make_cases.py``). Seeds 1000 to 1187 were run at the top with the
mutant rebuilt by hand. Of the 169 subtrees that ran, 11 hung the step with
the mutant, and 1037 was the first (19 seeds were left out because their
shape draw had not ended after 2,000 tries). The run ``test=queue_top`` runs
one step of the case bit-exact in 1,135 cycles. With the mutant, tile 4
pushes a fetch into the full queue, which overwrites its oldest entry, and
the tile never ends::

    BENCH FAIL queue_top: no handshake for 4000 cycles in step 0 (0 injection
    beats waiting, 169 voltage beats taken)

The top's mutants before the run ``test=queue_top`` was added (``signoff run
signoff/glomma_ns.toml --only mutants``) and after it (``--only
bench,mutants,coverage``, every run bit-exact, coverage 99.1% of lines and
of branches):

=======================  ===============  ===============
top                      all mutants      control mutants
=======================  ===============  ===============
before                   28 of 30, 93.3%  20 of 20, 100%
with ``test=queue_top``  29 of 30, 96.7%  20 of 20, 100%
=======================  ===============  ===============

The fault ``cycle_count <= early_count - 32'd1`` at line 114 of
``rtl/ns_step_sequencer.sv`` passed every run. It changes ``STEP_CYCLES``
only for a step whose first node beat was accepted before the previous
step's last voltage beat, and every run queued a step's node beats only
after the previous ``step_done``. ``test=conflicts`` now offers step 1's
first node beat after step 0's stream-in, starts step 1 after step 0's
``step_done``, and compares ``STEP_CYCLES`` after each step with the
bench's own count (1,131 and 1,992 cycles). With the fault built in by
hand, ``signoff run signoff/glomma_ns.toml --only design,bench`` fails that
run::

    BENCH FAIL conflicts: STEP_CYCLES reads 1990, the bench counted 1992

The bench of commit ``790e32c`` without the fault (``--only
lock,design,bench,mutants,coverage``) passes every run, catches 29 of 30
mutants (96.7%) and 20 of 20 control mutants, and covers 99.7% of lines
(645 of 647) and of branches (322 of 323) at the top. Its 12 runs take
16.4 s together, run one after the other. The gate-level runs of the new
section were not made, because that build folder holds no tile views or
final top. No run accepts the next step's first node beat at the edge of
the last voltage beat, which takes the counter's other restart branch, so
that case has no test.

``signoff.csv`` holds the tile's main figures as written by ``signoff run
signoff/ns_tile.toml --record`` on run R24, whose run ended in SIGNOFF PASS,
and the top's as written on run R25 (SIGNOFF FAIL on two stale pending rows,
open on slack, clocks and electrical).

Records
-------

* ``R1_tile_first_synthesis.rst``
* ``R2_tile_placed.rst``
* ``R3_top_placed.rst``
* ``R4_carry_save_lanes.rst``
* ``R5_tile_floorplan_growth.rst``
* ``R6_second_repair.rst``
* ``R7_tile_first_route.rst``
* ``R8_routing_adjustment_and_eco.rst``
* ``R9_tile_routed.rst``
* ``R10_top_first_clock_tree.rst``
* ``R11_top_clock_structure.rst``
* ``R12_tile_eco.rst``
* ``R13_gatesim_random_starts.rst``
* ``R14_top_global_route.rst``
* ``R15_top_route_capacity.rst``
* ``R16_top_spine_head.rst``
* ``R17_top_routed.rst``
* ``R18_tile_eco_stalled.rst``
* ``R19_tile_hold_and_area.rst``
* ``R20_tile_routed.rst``
* ``R21_top_global_route_tries.rst``
* ``R22_tile_clock_leaves.rst``
* ``R23_top_on_r22_tile.rst``
* ``R24_tile_signed_off.rst``
* ``R25_top_on_r24_tile.rst``
* ``R26_top_tile_input_transitions.rst``
* ``R27_top_eco.rst``
* ``R30_tile_gate_split.rst``
* ``R31_top_fences.rst``
* ``R32_tile_margins.rst``
* ``R33_top_on_r32.rst``
* ``R34_tile_area.rst``
* ``R35_top_scan_sides.rst``
* ``R36_release_run.rst``
* ``R37_tile_hold_margin.rst``
* ``R38_tile_window_gates.rst``
* ``R39_top_corner_trials.rst``
* ``R40_top_corner_strips.rst``
* ``R41_top_ports_held.rst``
* ``R42_top_apb_read_repair.rst``
* ``R43_top_port_skew_and_buffers.rst``
