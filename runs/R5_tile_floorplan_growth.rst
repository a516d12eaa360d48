R5: tile sized for 2% repair growth
===================================

``make place-ns_tile abstract-ns_tile place-glomma_ns`` on commit ``8c07765``
(6 threads), after the tile's floorplan allowance for repair growth went from
6% to 2%.

==========================  ==============  ==============
figure                      R4              R5
==========================  ==============  ==============
tile die (um)               88.128 x 109.62  86.832 x 108.00
tile utilization, placed    55.6%           57.3%
tile WNS / TNS (ps)         -1.5 / -1.9     +1.4 / 0.0
tile accumulate loop (ps)   +0.6            +5.3
top die (um)                414.72 x 259.20  409.536 x 255.96
top utilization, flat       47.2%           48.4%
top WNS / TNS (ps)          -20.2 / -20.2   -142.5 / -280.1
==========================  ==============  ==============

The tile met its targets. The top's two failing endpoints are side-bus
registers fed through the east side's output mux::

    -142.5 u_sequencer/slot_phase[1] -> u_side_east/access_data[46]
         1 34.2 540.9 231.3 768.2 ^ u_side_east/_2222_/Y (AO21x1_ASAP7_75t_R)
         1 20.9 332.2 221.3 1096.7 ^ u_side_east/_2223_/Y (AO21x1_ASAP7_75t_R)

Two single-drive gates drive 34 fF and 21 fF with slews of 540 and 332 ps.
The placement stage moves repair buffers that land on macros or blocked strips
straight down before legalizing, and ran no repair after that, so these nets
were left without buffers. A second repair on the legal placement was added
to the flow (R6).
