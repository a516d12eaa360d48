R10: the top's first clock tree
===============================

The top from synthesis to its clock tree with the scripts of commit
``6feca20`` and ``make handoff-glomma_ns THREADS=8``, on the views of the R7
tile (its routed database without ECO). The stitched chains are 40 to 42 on
``clk`` (1,952, 1,953 and 1,953 flops) and 43 on ``pclk``.

The placed top:

.. image:: img/R10_glomma_ns_placed.png

Placement met its target with ideal clocks (``place_summary.txt``)::

    worst slack (SS)         2.5 ps
    standard cells         36539
    utilization             49.5 %
    SLVT share               1.4 %

The tree builder found 58 macro sinks on ``clk`` (the eight tiles, with
their views' insertion delay, and the clock gates) and 1,476 register
sinks, and hung the three SRAM clock pins on register leaves (the trunk
store's leaf driver 104 um away). Timing after the tree, from
``logs/6_cts.log``:

==============================  ===========  ==========
step                            WNS (ps)     endpoints
==============================  ===========  ==========
setup before repair             -368.8       1,586
setup after repair              -215.6       1,586
hold after repair (649 buffers) -304.7
==============================  ===========  ==========

The worst setup ends in the interface solver's register file
(``u_solver/u_engine/u_register_file/g_slot[7].g_phase[2].value[20]``) and
the worst hold at ``u_solver/u_engine/m1_coefficients[49]``, which the trunk
store feeds. Misses of this size between registers of one clock point at
skew between the gated branches on the macro tree and the register tree,
which the builder balanced against the tiles' insertion delay, not at logic
depth (the same paths met at placement). The legalization after repair then
failed on 4,154 instances, most of them in the spine, where the solver's
repair and hold buffers did not fit::

    [INFO DPL-0034] Detailed placement failed on the following 4154 instances:
    [ERROR DPL-0036] Detailed placement failed.

The top did not reach global routing. The next pass needs a clock structure
of its own at the top, in which the tiles' clock pins, the clock gates and
the registers are balanced as sinks of one tree with the tiles' insertion
delay counted, room in the spine for repair, and the views of the routed
tile of R9.
