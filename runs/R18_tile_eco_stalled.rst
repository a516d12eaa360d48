R18: the tile rebuilt, and its ECO's route stalled
==================================================

The tile from synthesis on, on a new machine with an empty build folder,
with ``make handoff-ns_tile THREADS=8``. The ECO stage ran with the scripts
of commit ``d519573``, in which final read the ECO's database.

Repeat of R9
------------

Every stage up to the detailed route repeated R9 exactly, although the
detailed route now takes 12 threads whatever ``THREADS`` says. The tree
ended with 26,236 cells, setup +6.8 ps at SS and hold +5.7 ps at FF, and
the detailed route went through the same markers (17,753, 5,157, 5,039,
649, 54, 18, 7, 7) to none, in 7,685 s. The final stage made from that
database read R9's figures again::

    setup WNS (SS)     -25.5 ps     setup TNS (SS)    -112.5 ps
    hold WNS (FF)      -25.6 ps     hold TNS (FF)      -70.1 ps
    standard cells     26436        cell area         4094.4 um2

The ECO
-------

``flow/eco_ns_tile.tcl`` sets a setup margin of 10 ps, since sign-off read
an output path 8 ps worse than the flow in R12, and a clock slew of 65 ps at
SS, above which a clock leaf gets a second driver. The stage now repairs at
SS, TT and FF. On R9's extracted parasitics it read hold -12.6 ps at TT as
well as the misses at SS and FF, and split two leaves::

    split clknet_leaf_10_clk_regs: 104.8 ps at its sinks, 4 sinks moved
    split clknet_2_2__leaf_u_engine\/u_register_file\/g_slot\[11\].g_phase\[2\].gated_clk: 66.1 ps at its sinks, 9 sinks moved

``repair_design`` found 18 slew violations, resized 4 cells and added 13
buffers. ``repair_timing`` resized 17 cells (13 to a faster Vt) and added
36 hold buffers, and no input was left bare. The stage's report after
repair read setup +10.0 ps at SS and hold +8.0 ps at FF, with 26,488 cells
(4,098.7 um2). Legalization moved 73 cells and 173 nets changed. The four
clock roots with detours of R12 got short guides again (165.9 um down to
63.8 um on ``g_slot[5].g_phase[2]``).

The route stalled
-----------------

The stage also took the wires off the nets of every cell within 0.5 um of a
new or moved one (437 nets), to keep their pins reachable, as DRT-1231 had
required at the top in R17. The detailed route then started from four
times R12's markers and stalled::

    pass    markers    minutes    cpu minutes
    0       8,870      10.4       97
    1       1,827      11.0       98
    2       1,340       9.6       79
    3         399      15.8       79
    4         131       9.5       35
    5         122       8.8       20
    6          84       7.2       14
    7          37      20.2       20    (guide passes from here, one thread)
    8          29      16.2       17
    9          28      14.5       15

It was stopped in its eleventh pass, 2 hours in, at 28 markers (shorts and
end-of-line spacing on M2 to M4). R12's route of the same tile with only the
changed nets freed started at 1,911 markers and ended clean in 76 minutes
on 4 threads. The freed neighbours are the difference, so the stage now
frees them only where a level sets ``eco_release_beside``, and by default
only the nets of the cell that DRT-1231 names, and of the cells within
2 um of it, before the route starts again.

Final reads the routed database at both levels again, so the tile's views
and the top are those of R9 and R17. The ECO with the change above was
started on a copy of the routed database. Its route began at 3,073 markers
and was at 906 after its second pass, and had not ended when this record
was written.

Sign-off of the rebuilt tile
----------------------------

``signoff run -j 6 signoff/ns_tile.toml`` on the final database made from
the routed one (commit ``6d297dd``) repeated R9's verdict and figures::

    SIGNOFF OPEN ns_tile (not signed off): 25 passed; open: slack, clocks, electrical

    setup -25.5 ps at SS     hold -25.6 ps at FF, -12.6 ps at TT
    clock slew 61.6 ps       power 10.2 mW       IR drop 0.18%

Gate-level simulation passed 22 of 22 runs, and equivalence, LVS, routing,
IR drop, bench, coverage and mutants passed as well. The top was not built
in this run, so its figures are still R17's.
