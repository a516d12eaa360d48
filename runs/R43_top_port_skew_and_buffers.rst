R43: the top's port skew and port buffers
=========================================

R42's top (the layout of commit ``968a487``) ended its sign-off OPEN on two
figures that R36 had met: the port skew of ``clk`` at SS read 60.9 ps (at
most 58.8 ps, 5% of the period), and 40 ``scan_out`` ports met the tiles'
outputs with no buffer between (``electrical``'s ``port_buffers``).

Causes
------

Port buffers. ``buffer_bare_outputs`` (``flow/top_repairs.tcl``) gives a
port a buffer when the port's net meets logic, and it counted standard
cells alone, so the 40 ports that a tile's ``scan_out`` pin drives straight
(5 chains in each of the 8 tiles) were never buffered. The procedure was the
same in R36 (commit ``4f752ef``). R36's databases were lost with the
machine that held them, so which cell stood at those ports there was not
read; until R41 (commit ``c0e12e8``) hold repair could still put cells on
the ports' own nets, and since then the ports' nets are held during hold
repair. Commit ``93cfc8d`` counts a block's output as logic too.

Port skew. The tree stage hangs a clock gate whose registers capture the
stream and step inputs one level higher up the tree while their mean
stands after the port target (25 ps before the gated registers' mean). One
level moved a gate by 34 to 58 ps at SS in R42's tree stage (its log), the
feeder's port gate by 57.7 ps and then 42.3 ps: 1.2 ps over its target after
the first level, it was hung a second one and came 50 ps before the mean; after routing its 257
registers spread from 60.9 ps before the mean (the 11 leaves of one branch
in the band, -57 to -61 ps) to 0.4 ps after it (three leaves 70 to 105 um
up in the spine), read from sign-off's SS arrivals. Commit ``93cfc8d`` then gives
each such gate delay buffers in front of its clock pin, one at a time,
while its registers' mean stands more than 10 ps before the target, now
taken from the mean of all registers after the free ones are delayed.

Run
---

``make handoff THREADS=8`` at ``93cfc8d`` in the checkout, with R42's build
folder. The GDS rule now reruns by the hash of its inputs, like every
stage, so the first step streamed the tile's GDS once more (its rule had
none); the tile's whole sign-off on that GDS (``signoff run -j 6
signoff/ns_tile.toml``) ended as R42's::

    SIGNOFF PASS ns_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

(setup +18.9 ps at SS, hold +8.1 ps at FF, 9.48 mW). The top ran from the
floorplan (scan and power grid unchanged by content, so not rerun):

=======================  ==========  ==========================================
stage                    time        result
=======================  ==========  ==========================================
placement (global,       314 s       44 output buffers (R42: 4), the 40 tile
detailed)                            outputs among them
tree                     761 s       the feeder's port gate hung two levels
                                     as in R42, then 1 delay buffer: its
                                     registers -45.5 / -33.7 / -3.1 ps
                                     (earliest, mean, latest) from the mean
                                     of 509.5 ps; 269 hold cells; setup
                                     -71.1 ps (SS), hold +7.8 ps (FF)
global route             554 s       no overflow; 2 clock leaves split, 195
                                     hold cells; setup +0.9 ps (SS), hold
                                     +10.0 ps (FF)
detailed route           4,513 s     28,847 markers after pass 0, then
                                     9,401, 8,764, 1,060, 373, 77 ... 2, 1,
                                     and 0 after pass 19
route fix                44 s        no marker
Vt stage                 237 s       49 cells to SLVT, setup +5.5 ps (SS)
hold stage               249 s       1 flop LVT to RVT, hold +1.2 ps (SS),
                                     +4.4 ps (FF)
final, GDS               214 s
=======================  ==========  ==========================================

Sign-off of this layout (``signoff run -j 8 signoff/glomma_ns.toml``)::

    SIGNOFF OPEN glomma_ns (not signed off): 28 passed; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

Both figures of R42 were met: the port skew of ``clk`` at SS read 50.4 ps
(``u_feeder/beat[75]`` at 497.7 ps against the mean of 548.1 ps; TT 41.6
ps, FF 36.6 ps), and ``port_buffers`` passed. Two things were new:

* The clock slew at TT read 82.0 ps (at most 60) on 7 register pins of
  three leaves: a leaf of the solver's register file whose dummy load (an
  INVx2 that the tree builder adds for balance) stood 85 um away in the
  band, so that the leaf's wire crossed to it; a leaf of the feeder's port
  gate that the global-route stage had split, whose new buffer stood 50 um
  from each of its two groups of sinks (four at y 25 to 33 um, two at y 104
  um), since the split takes the farther half of the sinks whatever their
  side; and a wide leaf of the register file at 60.7 ps.
* The north tiles' 10 scan outputs (``scan_out[10]`` to ``[14]`` and
  ``[30]`` to ``[34]``) leave the tiles' south edges for ports at the die's
  north edge, about 260 um away, across a channel with no rows. Repair had
  strung 7 to 9 wire buffers between each tile pin and its new port buffer
  and settled the first of them in the band at y 24 um: their inputs were
  the worst slew pins (864.8 ps at SS), and flat timing missed
  ``scan_out[13]`` in func by 94.2 ps (R42, where the tile's own buffer
  drove the whole span, read 527.3 ps of slack there).

Commit ``271f005`` adds a stage on the routed database after the route fix,
``flow/net_fix.tcl`` (``8_nets``, target ``nets-glomma_ns``), which the Vt
stage now reads. At TT, each leaf with a register clock pin over 55 ps gets
its dummy loads more than 10 um from its driver moved beside the driver,
its registers more than 30 um from the driver moved to the nearest leaf of
the same clock gate (whose driver must be within half that distance), or,
where neither applies, a second driver of the same cell on its input net
for its slow sinks and their neighbours. Each chain from a tile output to
its port with a buffer more than 20 um off the box of its two ends loses
every buffer but the port's, which becomes a BUFx12f at the first row on
the way from the tile pin (the spine's edge, 121 um from the pin) and
drives the rest of the span. ``make handoff THREADS=8`` ran from that
stage on, in a copy of the build folder, and the results were copied back
into the checkout's build folder (``make`` there then found every stage up
to date):

=======================  ==========  ==========================================
stage                    time        result
=======================  ==========  ==========================================
net fix                  1,074 s     2 sinks to a nearby leaf of the port
                                     gate, the dummy load beside its driver,
                                     7 of 16 sinks to a second BUFx16f; 10
                                     chains cut to their port buffer (70
                                     wire buffers out); 26 nets routed
                                     again, markers 708, 14, 17, 1, 1, 0
                                     after passes 0 to 5
Vt stage                 209 s       32 cells to SLVT, setup +5.5 ps (SS)
hold stage               214 s       1 flop LVT to RVT, hold +1.3 ps (SS),
                                     +4.4 ps (FF)
final, GDS               193 s
=======================  ==========  ==========================================

The flow's own TT timing of the final database read at most 51.8 ps at a
register's clock pin and 127 to 214 ps at the inputs of the moved port
buffers (at most 320 ps).

Sign-off of this layout (``signoff run -j 8 signoff/glomma_ns.toml``,
2,399 s beside the project's checks) first read::

    SIGNOFF FAIL glomma_ns (not signed off): 28 passed; failed: clocks; open: electrical; not applicable: frozen, antenna, rebuilt, faults

``clocks`` failed only because its 16 items passed under the pending row
that named R42's port skew (``nothing fails under the pending row``). With
that row removed and the other rows brought to these figures, the same
command in the checkout ended (2,409 s for its DRC)::

    SIGNOFF OPEN glomma_ns (not signed off): 29 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults

=======================================  ==================================
top figure, sign-off                     R43
=======================================  ==================================
setup at SS (func)                       +5.5 ps (``u_solver/u_engine``'s
                                         ``m1_coefficients[52]`` to
                                         ``m2_rows[69]``)
hold                                     +1.3 ps at SS, +3.8 ps at TT, +4.4
                                         ps at FF
port skew of ``clk``                     50.4 ps at SS (``u_feeder/beat[75]``
                                         at 497.6 ps against the mean 547.9
                                         ps), 41.6 ps at TT, 36.6 ps at FF;
                                         0 of 611 port registers over 58.8
                                         ps
clock slew at TT                         51.8 ps (at most 60 ps)
mean arrival of ``clk`` at the top's     547.9 ps at SS, 411.1 ps at TT,
registers                                336.1 ps at FF
port buffers                             every port (pass)
slew at SS                               84 pins over (open), worst
                                         ``wire13743/A`` 581.8 ps; 37 at TT,
                                         33 at FF
routing, DRC (214 of 1,066 windows),     pass
LVS, equivalence, gate-level
simulation, levels, crossings
IR drop                                  VSS 1.84% (12.8 mV), VDD 1.44%
power (TT, workload)                     104.9 mW
cell area, utilization (floorplan        6,076.1 um2; 51.3% flat, SLVT 2.0%
check)
=======================================  ==================================

The slew pins left are inputs of wire buffers in the band that the spine's
buffers at the channel's mouth drive over about 190 um, on the side-bus
spans (``wire13743`` at (111.0, 15.4) um, driven from (179.5, 141.5) um),
the class that R42's 91 pins belonged to. The net-fix stage took the 15
slew pins of the scan-output chains off (R43's first layout read 97 at SS).

The project's checks (``scripts/signoff.sh``'s commands, run beside the
first sign-off) on the final databases:

=======================================  ==================================
check                                    result
=======================================  ==================================
floorplan, both levels                   pass; top 51.3% flat, SLVT 2.0%,
                                         widest channel 10.80 um; tile
                                         59.9%, SLVT 1.3%
flat timing, func, SS                    setup +5.5 ps, hold +1.3 ps; 81
                                         pins over their transition limit
                                         (FAIL, listed); accumulate loops
                                         +34.4 ps (``u_tile_2``) to +45.5
                                         ps, solver +53.1 ps
flat timing, func, FF                    setup pass, hold +1.9 ps; 37 slew
                                         pins (FAIL, listed)
flat timing, shift, SS and FF            setup and hold pass; 81 and 37
                                         slew pins (FAIL, listed)
flat mean arrival of ``clk``             588.1 ps at SS over the top's 5,861
                                         registers outside the tiles
scan shift                               tile 5 chains, 1,894 cycles; top
                                         44 chains, 4,160 cycles: pass
four-state reset simulation              pass at both levels
=======================================  ==================================

On R43's first layout, before the net-fix stage, flat timing had missed
setup in func at SS on four scan outputs (``scan_out[13]`` -94.2 ps,
``[11]`` -80.0 ps, ``[10]`` -66.3 ps, ``[31]`` -19.9 ps). The flat mean
arrival reads 40 ps later than sign-off's, as in R42 (41 ps); the reason
was not looked into.

Weaknesses found and left in the flow: the tree stage still legalizes the
builder's dummy loads wherever there is room, the global-route stage's
leaf split still takes the farther half of a leaf's sinks whatever their
side, and the placement stage still strings wire buffers between the north
tiles' scan outputs and their port buffers; the net-fix stage mends what
they leave on the routed database, as listed above.

Still open: the 84 slew pins on the side-bus spans.

.. image:: img/R43_glomma_ns_routed.png
