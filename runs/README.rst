Runs
====

Each run was made with ``make`` in a clean checkout of the named commit, with
its own build folder. WNS and TNS are at SS with 5% OCV and 35 ps setup
uncertainty and ideal clocks, from ``reports/place_summary.txt``. Utilization
at the top is flat (every cell and SRAM of the design over the top's core).
Hold, overflow and DRC columns stay empty until the clock tree and routing
exist.

===  =======  =========  ===========  =========  ===========  ====  ========  ===  ==========  ======  ==========================
run  commit   level      stage        WNS (ps)   TNS (ps)     hold  overflow  DRC  cell area   util.   decided
===  =======  =========  ===========  =========  ===========  ====  ========  ===  ==========  ======  ==========================
R1   10bdb2b  ns_tile    synthesis    -5.4       -29.0                             4,786 um2   57.9%   ``SLOTS`` = 12
R2   a4e9799  ns_tile    placement    -8.1       -42.7                             4,198 um2   58.0%   multiply binds the tile
R3   a4e9799  glomma_ns  placement    -214.3     -186,636                          5,592 um2   49.5%   solver's multiply, 52% open
R4   d24c85c  both       placement    -1.5 /     -1.9 /                            3,730 um2   55.6% / carry-save multiply
                                      -20.2      -20.2                             5,115 um2   47.2%
R5   8c07765  both       placement    +1.4 /     0.0 /                             3,734 um2   57.3% / repair after legalizing
                                      -142.5     -280.1                            5,110 um2   48.4%
R6   8e5ec57  both       placement    +7.1 /     0.0 /                             3,735 um2   57.3% / placement of record
                                      -0.5       -0.5                              5,251 um2   48.6%
===  =======  =========  ===========  =========  ===========  ====  ========  ===  ==========  ======  ==========================

In rows with two figures the first is the tile and the second the top. R1's
timing and area are those of its 16-slot placement, which was not kept.

Bench
-----

``make ci`` on a clean clone of commit ``029ff40`` (12.6 minutes, 10 passed,
0 failed): ``signoff run --only lock,design,bench,mutants`` passes at both
levels, all 11 runs bit-exact, ``bench_step_cycles`` 1,131 and
``bench_chain_step_cycles`` 1,123. Mutants pass their bars at both levels. A
surviving mutant needs a better test, and these six are open:

* Tile draw: ``rtl/ns_tile.sv:75``, ``reset_held`` stuck at 1, and the
  missing resets of ``u_queue.count`` (``rtl/ns_transfer_queue.sv:33``) and
  ``fetch_tag`` (``rtl/ns_tile_sequencer.sv:355``). The tile's ``start``
  clears the same state, so no test so far tells them apart. A test that
  checks the tile's outputs between a core reset and the next ``start`` may.
* Tile draw: ``rtl/ns_tile_sequencer.sv:277``, the look-ahead condition
  ``ahead_go`` stuck at 0, which only slows the program window and moves no
  result or cycle count that the bench checks.
* Top draw: ``rtl/ns_tile_sequencer.sv:272``, ``aux[0]`` stuck at 1 in the
  fetch room check of tile 4, and ``rtl/ns_tile_sequencer.sv:257``, the
  four-word count compare of tile 0: no case fills one buffer's fetch queue.

Records
-------

* ``R1_tile_first_synthesis.rst``
* ``R2_tile_placed.rst``
* ``R3_top_placed.rst``
* ``R4_carry_save_lanes.rst``
* ``R5_tile_floorplan_growth.rst``
* ``R6_second_repair.rst``
