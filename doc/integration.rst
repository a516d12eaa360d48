Glomma-NS integration notes
===========================

Glomma-NS (``glomma_ns``) is a hard block that abuts the device-model engine
with its south edge. It contains eight instances of one hardened tile
(``ns_tile``), two injection buffers, the trunk store and the top's own
logic, and it is delivered as a netlist, GDS, parasitics and constraints
together with the tile's abstract, timing models and layout. The ports and
their protocols are given in ``doc/interface.rst``, and the design itself in
``doc/specification.rst``.

The design is not signed off. Every open miss is listed in
``signoff/pending`` with its figure, and the README gives the targets against
the measured results. Each figure below names the run in ``runs/`` that made
it.

Outline and pins
----------------

The outline was frozen at RTL freeze. Both levels route signals from M2
upward and take supply rails on M1 and M2.

================  ======================  ===========  ===============  ==============  ============
level             die (um)                core margin  signal layers    supply pins     signal pins
================  ======================  ===========  ===============  ==============  ============
``glomma_ns``     409.536 x 255.96 (R6)   2.16 um      M2 to M7         M9 mesh         M5, south
                                                                                        and north
``ns_tile``       86.832 x 108.00 (R6)    1.08 um      M2 to M6         M6 straps       M5, south
================  ======================  ===========  ===============  ==============  ============

The block is built to be placed in R0, with the south edge facing the
engine. The south-edge pin order below runs west to east in that
orientation. MY and R180 reverse it, and MX and R180 turn the pin edge
north. M8 and M9 over the block carry only its power mesh.

The south and north pins of the top are 0.024 by 0.2 um on M5 at the die
edge. They take every second M5 track (0.096 um) and skip the tracks under
the M5 strap pairs of the power grid, and each of these edges' rows is
centred on the spine. The side-edge scan pins on the west and east edges
are 0.2 by 0.024 um on M4. The exact positions are those of the routed
layout.

============  ==============================================================
edge          ports
============  ==============================================================
south         ``inj_*`` and ``volt_*`` (517 pins), in the order of
              ``constraints/south_pins.txt``
north         ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``step_start``,
              ``step_done``, ``apb_*``, ``scan_en``, ``test_mode``,
              ``scan_in[19:10]``, ``scan_in[43:30]``, ``scan_out[19:10]``,
              ``scan_out[43:30]``
west          ``scan_in[9:0]``, ``scan_out[9:0]`` (chains of ``u_tile_0``
              and ``u_tile_1``), on M4, 1 um apart up the band from 2 um
              above the core's lower edge
east          ``scan_in[29:20]``, ``scan_out[29:20]`` (chains of
              ``u_tile_4`` and ``u_tile_5``), placed as on the west edge
============  ==============================================================

The scan ports of the south-row tiles stand on the side edges beside the
band, next to their tiles' pins, so that their wires do not cross the die
from the north edge through the band's corner.

The tile has all its signal pins on its south edge, on M5, with the output
bus nearest the east end, then the input bus, then control and scan. Its
outline leaves M7 free, because the top routes the north tiles' buses over
the south tiles on M7. The top places tiles 0 to 3 west of the spine in R0
and tiles 4 to 7 east of it in MY, so that every tile's pins face the spine.

South-edge pin order
--------------------

``constraints/south_pins.txt`` holds the engine's pin order, one port a line
from west to east: ``inj_data[0]`` to ``inj_data[255]``, ``inj_kind``,
``inj_valid``, ``inj_ready``, ``volt_valid``, ``volt_ready``, then
``volt_data[0]`` to ``volt_data[255]``. The injection bus lies west of the
spine's centre line and the voltage bus east of it, with both handshakes
between them.

The file was written once by ``scripts/south_pins.tcl`` and must not change
after RTL freeze, because the engine's own pins are placed against it. The
floorplan reads it to place the south pins and stops if any port has no
place in it or on the north edge. The final floorplan check
(``scripts/check_floorplan.tcl``, run by ``make signoff``) compares the
routed top's south pins with the file position by position and fails on the
first difference. It passed on the routed top of run R17.

Clocks and port budgets
-----------------------

=========  ====================  =================  ===================================
clock      ``func``              ``shift``          domain
=========  ====================  =================  ===================================
``clk``    1176 ps (850 MHz)     10 ns              core, tiles, chains 0 to 42
``pclk``   10 ns                 10 ns              APB bridge, chain 43, asynchronous
                                                    to ``clk``
=========  ====================  =================  ===================================

Nothing divides either clock.

Both clocks carry 35 ps of setup and 8 ps of hold uncertainty, and the
timing has a 5% derate on cells and nets, early and late. The SRAMs have a
typical view only and carry 10%. Inputs are driven by ``BUFx2_ASAP7_75t_R``
and outputs see 5 fF. The tile itself is built with 20 fF on its outputs,
about what the outer tiles' outputs carry across the channel to the spine,
and each tile input meets a buffer first.

======================================  =====  ==========================  ===========
ports                                   clock  max delay                   min delay
======================================  =====  ==========================  ===========
``inj_*``, ``volt_*``                   clk    470 ps                      0
``step_start``, ``step_done``           clk    530 ps                      0
``apb_*``                               pclk   5 ns                        0
``scan_in[42:0]``, ``scan_out[42:0]``   clk    20% of the period           0
                                               (235.2 ps in ``func``,
                                               2 ns in ``shift``)
``scan_en``, ``test_mode``              clk    as the scan ports           0
``scan_in[43]``, ``scan_out[43]``       pclk   2 ns                        0
``rst_n``, ``presetn``                  none   at most 1176 ps, clock      not checked
                                               latency ignored
======================================  =====  ==========================  ===========

Every budget counts from the mean arrival of its clock at the block's
registers, not from the clock pin. An input delay of 470 ps therefore means
that the data reaches the pin 470 ps after the clock edge reaches the
average register inside the block, and a neighbour whose registers are
clocked at that same mean arrival can use the budget as it stands. In run
R43 the mean arrival of ``clk`` at the top's registers is 547.9 ps after
the ``clk`` pin at SS (411.1 ps at TT, 336.1 ps at FF), on the routed tree
with extracted parasitics (sign-off's figure, from which its port budgets
count); every register on a port path lies within 50.4 ps of it at SS. The chip's clock
tree is to balance the engine's port registers to that arrival, and the
port budgets count from it.

Before the clock tree is built the SDC counts the budgets from the clock's
edge at the pin instead. Each SDC takes the reference register from the
timer's propagated clock (``at_mean_arrival``, read from
``/opt/signoff/sdc.tcl``) once ``::clock_tree_built`` is set to 1, and the
same SDC must be read again after the tree. ``::abstract_views`` set to 1
drops the driving cell from the clock pins, as it is when the tile's
Liberty views are written.

Inside the top, the tile's input delay is 60% of the period (705.6 ps) and
its output delay 70% (823.2 ps), both counted from the tile's own mean
arrival, because every tile port is registered inside the tile
while the top carries the side buses across the die. The tile's flow
repairs hold with an 8 ps margin beyond the 8 ps uncertainty, since hold
inside a block reads worse in flat timing than in its view; the tile's
sign-off reads hold +8.1 ps at FF (run R38).

Resets
------

Both resets are active low and asynchronous at the pins. Each is sampled by
a two-flop synchronizer in its own domain and clears the registers at a
clock edge, so both clocks must run while either reset is low.

==============  ============================  ==========================================
reset           minimum length                effect
==============  ============================  ==========================================
``rst_n``       64 ``clk`` cycles (75.3 ns)   ends any step, clears every control
                                              register, returns the configuration to
                                              its reset values
``presetn``     5 ``pclk`` cycles (50 ns)     clears the APB bridge only
==============  ============================  ==========================================

The resets may be asserted and released in either order, alone or together.
While ``rst_n`` is in effect, ``inj_ready``, ``volt_valid`` and
``step_done`` are low and an APB access ends with ``apb_pslverr`` and no
effect, so the configuration is programmed after ``rst_n`` has been
released. While ``presetn`` is in effect ``apb_pready`` is low. At power-up
the synchronizers start unknown, so the core's state is defined only once
``rst_n`` has been sampled low at two rising edges of ``clk``.

Supply and IR drop
------------------

The block has one supply, ``VDD`` and ``VSS``. The top's grid has M1 and
M2 rails, M5 and M6 straps, sparse M7 straps that also reach the tiles' M6
supply pins, and an M8 and M9 mesh (1.6 um straps at a 21.6 um pitch) whose
M9 straps are the block's supply pins.

The supply is fed from micro-bumps. Each rail has its own array at a 50 um
pitch. Both arrays share their rows, the first 25 um from the south edge and
then every 50 um, and ``VSS`` stands half a pitch east of ``VDD`` along
them, which gives 40 bumps to each rail (8 by 5) on this die. A bump's pad
is 16 um square and stands over the M9 strap of its net nearest the array
position, and the supply enters at nine points 2 um apart along that strap
under the pad. ``make bumps`` writes these points from the grid into
``signoff/glomma_ns.bumps.toml`` (360 points for each rail).

Until run R39 the ``VSS`` array was offset by half a pitch in both
directions, which left it 32 bumps and a first row 50 um from the south
edge. The band along that edge draws the top's densest current, and R36
read 2.17% of drop on ``VSS`` at (205.1, 27.0) um against 1.72% on ``VDD``.
The same routed layout with the shared rows read 1.86% on ``VSS`` and
1.72% on ``VDD`` (R39).

The drop at a tile's cells is the top's drop at the tile's supply pins plus
the tile's own, so the 3% per rail is shared out between the levels.

==========  =========  ======================================  ======================
level       share      measured (estimate)                     power (estimate)
==========  =========  ======================================  ======================
top         2%         1.84%, 12.8 mV on VSS (R43)             104.9 mW (R43)
tile        1%         0.25% (R42)                             9.48 mW (R42)
==========  =========  ======================================  ======================

The power and the drops are estimates, because the SRAM power is counted at
3.0 mW for each 256x128 macro and 1.5 mW for the 128x64 macro. The top's run
loads each tile instance's supply pins with the routed tile's power under
the sustained workload.

Scan
----

Scan shift runs with ``scan_en`` and ``test_mode`` at 1 and both clocks at
10 ns. Every flop is on a chain except the synchronizer stages. Chains never
mix clocks, and chain 43 is the APB domain's and shifts on ``pclk``. A chain
enters at its ``scan_in`` bit and leaves at the same bit of ``scan_out``.
The scan flop has an inverting output only, so a chain of odd length
inverts the shifted pattern.

===========  =====  ========================================================
chains       clock  flops
===========  =====  ========================================================
0 to 39      clk    tile ``t`` has chains ``5t`` to ``5t+4`` of 818, 819,
                    819, 819 and 819 flops (R18, stitched as in R9)
40 to 42     clk    1,952, 1,953 and 1,953 (R10)
43           pclk   not recorded in a run
===========  =====  ========================================================

The routed top of run R17 shifted all 44 chains in a simulation of 4,160
cycles, which is twice its longest chain (1,952 flops) and 256 more. Each
build writes its chains and their lengths to ``reports/scan_chains.txt`` at
global placement.

Views
-----

``make handoff`` builds both levels from the RTL and writes the views into
``build/ns_tile/handoff`` and ``build/glomma_ns/handoff``. ``make
handoff-ns_tile`` and ``make handoff-glomma_ns`` build one level (the top
needs the tile), and ``THREADS`` sets the thread count of each stage.

=================================  ===============================  ===================  =====================
file                               view                             corner or mode       built by
=================================  ===============================  ===================  =====================
``ns_tile.lef``                    abstract, pins and obstructions  none                 ``abstract-ns_tile``
``ns_tile_ss.lib``                 timing model                     SS (estimate)        ``abstract-ns_tile``
``ns_tile_tt.lib``                 timing model                     TT                   ``abstract-ns_tile``
``ns_tile_ff.lib``                 timing model                     FF (estimate)        ``abstract-ns_tile``
``ns_tile.v``                      netlist                          none                 ``final-ns_tile``
``ns_tile.gds``                    layout                           none                 ``gds-ns_tile``
``ns_tile_{ss,tt,ff}.spef``        parasitics, one extraction       SS, TT, FF           ``final-ns_tile``
``ns_tile.{func,shift}.sdc``       constraints, with                ``func``, ``shift``   committed
                                   ``ns_tile.shared.sdc``
``glomma_ns.v``                    netlist                          none                 ``final-glomma_ns``
``glomma_ns.gds``                  layout, the tile's included      none                 ``gds-glomma_ns``
``glomma_ns_{ss,tt,ff}.spef``      parasitics, one extraction       SS, TT, FF           ``final-glomma_ns``
``glomma_ns.{func,shift}.sdc``     constraints, with                ``func``, ``shift``   committed
                                   ``glomma_ns.shared.sdc``
``south_pins.txt``                 south-edge pin order             none                 committed
=================================  ===============================  ===================  =====================

=======  ========  ===========
corner   voltage   temperature
=======  ========  ===========
SS       0.63 V    100 C
TT       0.70 V    25 C
FF       0.77 V    0 C
=======  ========  ===========

Each of the tile's Liberty views is written from the routed database and its
parasitics in a session with one corner and no driving cell on any input
(``flow/abstract.tcl``), since a view written with several corners loaded
takes the slow clock-to-output at every corner, and a driving cell's delay
is counted into every arc.

Every data input of the tile takes at most 200 ps of transition at its pin,
at every corner. ``write_timing_model`` gives each input one scalar setup
and one scalar hold check, taken at the transition that the input has in the
session that writes the view, and writes no transition limit. The views are
therefore written with 200 ps on every data input at the slow end of the
timer's range, so that each setup check is taken at the budget, and 0 ps at
the fast end, so that each hold check is taken at the fastest arrival; and
each data input pin of the Liberty carries ``max_transition : 200``, which
the top's repair and its sign-off then hold. Up to run R25 the views were
written at the transition of the SDC's driving cell (about 15 ps) with no
limit: the top brought up to 1.6 ns to 927 of the tiles' 1,256 data input
pins unrepaired, which sign-off with the views could not see, and
``u_tile_0/scan_in[2]`` read +160.1 ps of setup in the hierarchical timing
and -28.7 ps in flat timing (run R26 gives the figures). At the top, each
side-bus bit reaches the channel's two tiles through one buffer of its own
at the channel's mouth, up to 176 um from the farthest pin, and the band's
two tiles through one buffer in the band between their pins
(``flow/tile_nets.tcl``). On R26, 31 tile pins were still over the budget,
worst 253.7 ps.

Each output of the tile carries its driver's load limit as
``max_capacitance`` in every view (92.16 fF for the BUFx3 outputs). The view
gives the load inside the tile, the output's own wire and any internal pins
on it, as the pin's ``capacitance``, and a timer adds it to the load that the
top puts on the net, so the limit applies to the whole net as in flat
timing. Views written up to run R26 carried no load limit, and in R26's flat
timing 17 scan outputs of the south-row tiles loaded their drivers with up
to 112.2 fF.

The kit's SRAM views are typical only, so every arc of the tile's SS and FF views that passes through the coefficient
store, and every slack through an SRAM at either level, is an estimate. The
SRAM macros are the kit's abstracts and have no layout, so their cells in
both GDS files are empty.

The flow's extraction has a single set of ASAP7 rules, so each level is
extracted once. The three SPEF files of a level hold that one extraction
under each corner's name and are identical, and a timer reads the same
parasitics at SS, TT and FF. The top's SPEF covers the top's own nets only.
Flat timing reads the tile's SPEF once for each instance (``read_spef -path
u_tile_N``), as ``scripts/flat_timing.tcl`` does.

The netlists leave out taps, fill and decaps and have no supply
connections. The top's netlist instantiates ``ns_tile`` eight times and is
read together with the tile's netlist. No LEF or Liberty view of the top is
delivered. ``make abstract-glomma_ns`` would write them in the same way as
the tile's, but it has not been run.

The SDC files of a level are read together from one folder, because the
files of both modes source the level's ``.shared.sdc`` beside them, which in
turn sources the sign-off command's SDC helper (``/opt/signoff/sdc.tcl``)
for the mean-arrival reference.
