R19: the tile's input hold buffers, its tree and its global route
=================================================================

R9 (repeated in R18) put 836 hold buffers into the tile after the tree and
972 by the end of global routing, read setup +6.8 ps after the tree but
-25.5 ps after routing, and filled 61.4% of the core against 58 +-2. Each
try below ran with ``make grt-ns_tile THREADS=8`` in a build folder of its
own and was judged at global route.

Where the hold buffers went
---------------------------

Tracing each hold chain of R9's tree back to its driver showed that 744 of
the 836 hold buffers hung on the tile's inputs (654 on ``in_data`` alone),
about five a bit. The tree stage read the SDC right after the tree was
built, before its wires were estimated, and ``at_mean_arrival`` chose its
reference register then. With the wires estimated that register arrived
60 ps before the mean at SS, so repair saw ``in_addr_held[0]`` at -77.2 ps.

Reading the SDC after the estimate (``flow/cts.tcl``, and again after global
routing, extraction and in the ECO) chose a register at the mean, but the
inputs still missed by 49 ps at FF and 71 ps at SS::

    155.2 ^ .../g_slot[8].g_phase[1].value[7]$_DFF_P_/CLK   (reference, early)
    192.9 ^ in_addr_held[0]$_DFF_P_/CLK                      (capture, late)
    -49.21   slack (VIOLATED)                                 FF

The input registers sit at the mean (297.2 ps at SS against 301.5 ps), so
the miss is the 5% derate on both clock paths, the 8 ps uncertainty and the
hold time against an input that may change at the mean itself. Each data
input comes from a top register, so the inputs now take a minimum input
delay of 35 ps, below that register's clock-to-output at FF, and flat
timing checks the hold across the edge. Hold repair may also use the kit's
HB delay cells (HB4xp67 gives 34 ps at FF for 0.102 um2, a BUFx2 12.8 ps
for 0.073 um2).

Tree and area
-------------

The builder gives every level of a tree its root buffer, and each of the
45 clock gates has a tree of its own, so R9's tree held 306 BUFx16f cells
and 294 dummy loads (176.8 um2). With the root buffer BUFx8 and no dummy
loads the tree is 94.8 um2.

Global route
------------

R9's first detailed pass left 17,753 markers, 6,438 of them end-of-line
keep-outs on M2, while the global route used M6 for 9.5% of its capacity.
The adjustments are now 0.5 on M2, 0.35 on M3, 0.15 on M4 and M5 and 0.1 on
M6 (0.25 on all before). The final incremental route of R9 took clock nets
round again and left hold at -40.4 ps, so slew, setup and hold are repaired
in two rounds after it, with a setup margin of 20 ps for the 21.6 ps that R9
lost from global to detailed routing. Repair of slew in every round was
added after try F's global route still listed 16 scan hops over 320 ps
(up to 701.9 ps, a register file QN driving 39 fF across 50 um).

=========================  ==========  =========  =========  ==========
figure                     R9          A          E          F2
=========================  ==========  =========  =========  ==========
hold buffers, tree         836         840        230        242 at
                                                             global rt.
setup after repair, SS     -3.9 ps     +22.6 ps   +20.9 ps   +20.3 ps
hold after repair, FF      -40.4 ps    +8.1 ps    +8.1 ps    +8.2 ps
slew misses                not read    not read   not read   0
clock tree                 176.8 um2   139.2 um2  139.2 um2  94.8 um2
cell area                  4,094.4     4,051.0    4,011.4    3,969.6
utilization                61.4%       60.9%      60.4%      60.0%
first detailed pass        17,753      14,044     13,993     14,421
=========================  ==========  =========  =========  ==========

A: reference after the estimate, layer adjustments, two repair rounds, no
dummy loads. E: A with the 35 ps input minimum and the delay cells. F2: E
with the BUFx8 root and slew repair in each round. A try with
routability-driven placement at a density of 0.64 stopped in repair_design
with a floating-point exception in the legalizer (``pointOffMacro``) and was
not repeated. ``-delay_buffer_derate 0.5`` changed nothing (840 hold
buffers, same slack) and was dropped.

The detailed route still starts from about 14,000 markers, 5,200 of them
end-of-line keep-outs on M2, so the layer adjustments do not reach the
cause, which is pin access among the register file's cells. A's route took
17 minutes for its second pass (3,816 markers against R9's 5,157) and was
stopped there in favour of E and F2.
