R4: multiply split over M1 and M2
=================================

``make place-ns_tile abstract-ns_tile place-glomma_ns`` on commit ``d24c85c``
(4 threads), the first placement after the 18x32 multiply was rewritten.

Cause
-----

In R2 and R3 each lane computed its product with one ``*`` in M1 and M2 summed
the three products. The multiply arrived at about 1,130 ps in the tile and
1,326 ps in the interface solver at the top, against 1,141 ps available. M1
now forms the radix-4 Booth rows of all three lanes and compresses the 28 rows
to three carry-save rows, and M2 does one more level and the single 52-bit
add. The six-cycle operand bound and every result bit are unchanged (checked
against a plain product on 132,992 operand sets, and by the testbench).

Figures
-------

==========================  ==============  ==============
figure                      before (R2/R3)  after (R4)
==========================  ==============  ==============
tile cells, synthesis       24,850          23,436
tile WNS / TNS (ps)         -8.1 / -42.7    -1.5 / -1.9
tile accumulate loop (ps)   +0.1            +0.6
tile SLVT share             9.4%            0.1%
tile utilization, placed    58.0%           55.6%
top cells, synthesis        32,888          31,444
top WNS / TNS (ps)          -214.3 / -186,636  -20.2 / -20.2
solver accumulate loop      -141.8          +35.7
top utilization, flat       49.5%           47.2%
==========================  ==============  ==============

The top's one failing endpoint is now a side-bus register
(``u_sequencer/slot_phase[1]`` to ``u_side_east/access_data[42]``). The
solver's register-file write-back failed in R3 only because its lanes'
placement was stretched, and it now has 35.7 ps of slack.

Placement repair grew the tile's cells by only 1.2% (3,685 to 3,730 um2)
instead of the 6% the floorplan allowed for, so the tile placed at 55.6%. The
floorplan's allowance was set to 2% for R5.
