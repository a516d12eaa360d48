R42: the top laid out again with the APB read repair
====================================================

A read of a register cut by ``rst_n`` could end with 0 and no
``apb_pslverr``. The core's configuration block took an access in every
cycle of a core reset while the synchronized request was still high (the
reset had cleared its acknowledge), so the read data and error flag, which
have no reset, reloaded with the register's reset value (0) and no error
while the bridge could still take them behind the acknowledge it had seen
before the reset. Commit ``3d30d4a`` puts the core reset into the
configuration block's ``pending`` term, so no access is taken while the
core is in reset and the response holds its value through the reset.

The acknowledge itself still clears at the first edge of a core reset,
while the request may still be held. That was found by reading the RTL and
left as it is: the bridge then either takes the held read data (the value,
no error) or sees the core in reset (``apb_pslverr``), and the read sweep
below shows both outcomes.

Bench
-----

``test=reset_min`` gains a read sweep: ``SCALE`` holds 0x785B3AA and
``rst_n`` falls in each of the 69 ``clk`` cycles that a read spans; each
read must return the value without ``apb_pslverr`` or 0 with it, within the
APB's bound, with no access pending when ``rst_n`` rises. ``signoff run
signoff/glomma_ns.toml --only design,bench``:

=====================  ====================================================
RTL                    result
=====================  ====================================================
before the repair      BENCH FAIL in reset_min: the read cut by ``rst_n`` at
(RTL of ``04b6a12``)   ``clk`` cycle 11 returned 00000000 without
                       ``apb_pslverr`` while ``SCALE`` held 0785b3aa; the
                       other 11 runs pass
after (``3d30d4a``)    16 of 16 items passed; the read takes 6 ``pclk``
                       cycles after setup, and of the 69 cut reads 58
                       return ``SCALE`` and 11 end with ``apb_pslverr``
=====================  ====================================================

``--only lock,design,bench,mutants,coverage`` on ``3d30d4a``: mutants 29 of
30 (all) and 20 of 20 (control), coverage 99.07% of lines and of branches.

Layout
------

The machine was new, with an empty build folder. ``make abstract-ns_tile
gds-ns_tile THREADS=8`` at ``3d30d4a`` built the tile (2,317 s, every stage
as R38's flow; 92 clock leaves split at the global route), and ``signoff
run -j 6 signoff/ns_tile.toml`` on it ended as R38's::

    SIGNOFF PASS ns_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

(setup +18.9 ps at SS, hold +8.1 ps at FF, 9.48 mW). ``make handoff
THREADS=8`` then built the top at ``01eb1f9``, whose route stops after
pass 32 and writes a marker report after each pass:

=======================  ==========  ==========================================
stage                    time        result
=======================  ==========  ==========================================
synthesis to placement   411 s
tree                     642 s       683 delay cells for hold; setup -14.3 ps
                                     (SS), hold +7.0 ps (FF)
global route             379 s       no overflow; 205 delay cells, 2 clock
                                     leaves split; setup +5.1 ps (SS), hold
                                     +10.0 ps (FF), 6,133.3 um2
detailed route           4,349 s     29,182 markers after pass 0, then
                                     10,024, 9,040, 1,330, 391, 241 ... 43,
                                     20, 12, 12, 1 after pass 14, and 1 up to
                                     the last pass
Vt stage                 262 s       139 cells to SLVT, setup +7.1 ps (SS)
hold stage               220 s       no cell swapped; hold -3.2 ps (FF)
final                    197 s
=======================  ==========  ==========================================

The marker left was an M3 spacing between ``u_solver/u_sequencer/_0292_``,
the data net of a flop at (180.5, 24.0) um, and the VDD via stack under
the M5 strap at x 180.8 um, at the spine's foot. The two hold misses at FF
(-3.2 and -0.9 ps) were scan hops inside the solver's accumulator, each a
flop's QN through an RVT delay cell to the next flop's SI, launched 83 ps
before the capturing flop's clock; the hold stage left flops out, so it
found no cell to swap.

Sign-off of this layout (``signoff run -j 8 signoff/glomma_ns.toml``,
2,796 s beside other runs)::

    SIGNOFF FAIL glomma_ns (not signed off): 23 passed; failed: ir, drc, lvs; open: routing, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

ir, drc and lvs failed only because they passed under pending rows that
named R36's misses (``nothing fails under the pending row``): VSS drop
1.84%, VDD 1.44%, DRC clean on its 214 windows, LVS clean. Open: the
marker (routing), hold -3.2 ps (slack), port skew 60.9 ps (clocks) and
89 pins over their slew limit with 40 unbuffered scan outputs
(electrical).

Commit ``968a487`` adds a route-fix stage (``flow/route_fix.tcl``, target
``fix-glomma_ns``) between the route and the Vt stage: the cells of a
marker's nets within 1 um of it move 4 sites away from it, and their nets
and the marker's are routed again on incremental guides, every other wire
kept. It also lets the hold stage swap flops. ``make handoff THREADS=8``
in a copy of the build folder ran from that stage on:

=======================  ==========  ==========================================
stage                    time        result
=======================  ==========  ==========================================
route fix                2,152 s     the flop moved to x 180.630 um and the
                                     AO21 that drives it to 180.360 um; 8
                                     nets routed again; markers 193, 34, 35,
                                     30, 23, 23, 2, 2, 0
Vt stage                 215 s       139 cells to SLVT, setup +7.1 ps (SS)
hold stage               210 s       6 flops from LVT to RVT, hold +1.0 ps
                                     (FF), setup unchanged
final, GDS               186 s       40,411 cells, 6,133.3 um2
=======================  ==========  ==========================================

The copy's first sign-off read the tile's GDS of the copy, which ``make``
had streamed again there (its header differs from the one that the tile's
sign-off judged), so ``levels`` failed and the tiles' power was left out
(29.1 mW). With the tile's judged GDS put back and the top's GDS streamed
again, ``signoff run -j 8 signoff/glomma_ns.toml`` (2,341 s for its DRC,
beside a CI run) ended::

    SIGNOFF OPEN glomma_ns (not signed off): 27 passed; open: clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

``lock`` was not applicable only because the copy's folder has no lock
beside it; ``signoff run --only lock`` in the checkout passes with this
pending list.

=======================================  ==================================
top figure, sign-off                     R42
=======================================  ==================================
setup at SS (func)                       +2.7 ps (``volt_ready`` to
                                         ``u_sequencer/step_count[14]``)
hold at FF                               +1.0 ps
port skew of ``clk`` at SS               60.9 ps (at most 58.8 ps: open),
                                         67 of 611 port registers over,
                                         earliest ``u_feeder/beat[37]`` at
                                         498.3 ps against the mean 559.2 ps
clock slew at TT                         58.9 ps (at most 60 ps)
mean arrival of ``clk`` at the top's     559.2 ps at SS, 418.8 ps at TT,
registers                                341.3 ps at FF
slew at SS                               91 pins over (open), worst
                                         ``wire13775/A`` 639.4 ps
port buffers                             40 scan outputs driven with no
                                         buffer (open)
routing, DRC (214 of 1,066 windows),     pass
LVS, equivalence, gate-level
simulation, levels
IR drop                                  VSS 1.84% (12.9 mV), VDD 1.44%
power (TT, workload)                     104.9 mW
cell area, utilization (floorplan        6,063.0 um2; 51.3% flat, SLVT 2.0%
check)
=======================================  ==================================

The project's checks (``scripts/signoff.sh``'s commands, run beside the
sign-off) on the final databases of the copy:

=======================================  ==================================
check                                    result
=======================================  ==================================
floorplan, both levels                   pass; top 51.3% flat, SLVT 2.0%,
                                         widest channel 10.80 um; tile
                                         59.9%, SLVT 1.3%
flat timing, func, SS                    setup +4.2 ps, hold pass; 95 pins
                                         over their transition limit (FAIL,
                                         listed); accumulate loops +35.9
                                         ps (``u_tile_2``) to +45.5 ps,
                                         solver +44.7 ps
flat timing, func, FF                    setup pass, hold +1.0 ps; 51 slew
                                         pins (FAIL, listed)
flat timing, shift, SS and FF            setup and hold pass; 95 and 51
                                         slew pins (FAIL, listed)
flat mean arrival of ``clk``             600.2 ps at SS over the top's 5,861
                                         registers outside the tiles
scan shift                               tile 5 chains, 1,894 cycles; top
                                         44 chains, 4,160 cycles: pass
four-state reset simulation              pass at both levels
=======================================  ==================================

The flat mean arrival reads 41 ps later than sign-off's, which times the
tiles by their Liberty views; the reason was not looked into. The
integration notes give sign-off's figure, from which the top's port budgets
count.

Still open: the port skew (the feeder's injection registers 61 ps before
the mean), the 91 slew pins on the spine's wire buffers, and the 40 scan
outputs without a port buffer. The route-fix and hold stages ran in a
copy of the build folder; ``make`` in the checkout reruns them from the
routed database.

.. image:: img/R42_glomma_ns_routed.png
