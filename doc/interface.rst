Glomma-NS interface
===================

Glomma-NS has two clock domains. The injection, voltage and step ports are
synchronous to ``clk``, the APB ports to ``pclk``. Every handshake completes at
a rising edge of its clock.

Top-level ports
---------------

=====================  ====  =====  ====  ============================================================
port                   dir   width  edge  function
=====================  ====  =====  ====  ============================================================
``clk``                in    1      N     core clock, 1176 ps
``pclk``               in    1      N     APB clock, 10 ns, asynchronous to ``clk``
``rst_n``              in    1      N     core reset, active low, asynchronous
``presetn``            in    1      N     APB reset, active low, asynchronous
``inj_valid``          in    1      S     injection beat valid
``inj_ready``          out   1      S     injection beat accepted at this edge when valid
``inj_kind``           in    1      S     0 node beat, 1 coefficient beat
``inj_data``           in    256    S     beat data
``volt_valid``         out   1      S     voltage beat valid
``volt_ready``         in    1      S     voltage beat taken at this edge when valid
``volt_data``          out   256    S     two voltages
``step_start``         in    1      N     start a step (sampled each cycle)
``step_done``          out   1      N     one-cycle pulse at the end of a step
``apb_psel``           in    1      N     APB select
``apb_penable``        in    1      N     APB enable
``apb_pwrite``         in    1      N     APB direction
``apb_paddr``          in    12     N     APB byte address
``apb_pwdata``         in    32     N     APB write data
``apb_prdata``         out   32     N     APB read data
``apb_pready``         out   1      N     APB ready
``apb_pslverr``        out   1      N     APB error, valid with ``apb_pready``
``scan_en``            in    1      N     scan shift enable, 0 in ``func``
``test_mode``          in    1      N     test mode, 0 in ``func``
``scan_in``            in    44     N     scan chain inputs
``scan_out``           out   44     N     scan chain outputs
=====================  ====  =====  ====  ============================================================

Scan chain ``5t+i`` (``i`` from 0 to 4) is chain ``i`` of tile ``t``. Chains 40 to
42 are the top's ``clk`` chains and chain 43 is the ``pclk`` chain.

The south-edge pin order is the committed file ``constraints/south_pins.txt``.

Injection stream
----------------

A beat is accepted at a rising edge where ``inj_valid`` and ``inj_ready`` are
both high. ``inj_valid`` may drop at any time between beats, and a gap costs
nothing but its cycles. ``inj_ready`` depends only on state, never on the
current ``inj_kind`` or ``inj_valid``. An accepted beat that cannot be used yet
is held in the port register, and ``inj_ready`` stays low until it has been
used.

A node beat carries two 128-bit node words. Bits 95:0 of a node word are its
three phase currents and bits 127:96 a header that the design stores and
ignores. Node beats are used only during stream-in, 192 to a step, in node
order. Stream-in begins at the edge after the one that sampled
``step_start``, so a node beat accepted at that edge waits one cycle in the
port register. A node beat that arrives outside stream-in waits in the port
register until the next step's stream-in.

A coefficient beat carries two 128-bit tile words (bits 127:0 first) or four
64-bit trunk words (bits 63:0 first), written to the store that
``LOAD_TARGET`` names at ``LOAD_POINTER``, which advances by one for each word
and wraps at the store's size. Coefficient beats are used while no step runs
and during stream-in. A tile beat takes two cycles and a trunk beat four. A
coefficient beat accepted after the 192nd node beat, even before stream-in has
ended, waits in the port register until the step ends. Stream-in ends only
once the 192nd node beat and every coefficient word accepted before it have
been written, so a step never runs on a half-written store.

Voltage stream
--------------

A beat is taken at a rising edge where ``volt_valid`` and ``volt_ready`` are
both high. ``volt_valid`` stays high and ``volt_data`` stable until the beat is
taken. Each half of a beat is one node voltage: bits 95:0 the three phases,
bits 104:96 the global node number, and bits 127:105 zero. Bits 127:0 hold the
earlier of the two voltages. Voltages leave in completion order, 192 beats to a
step, and ``volt_ready`` may stay low for any time, which stalls the tiles.

Step control
------------

``step_start`` high at a rising edge while no step runs starts a step. While a
step runs, ``step_start`` is ignored and sets ``STATUS.start_error``.
A step ends at the edge that took its last voltage beat or, if a tile or
the interface solver is still running its program then, once every tile and
the solver are done. ``step_done`` is high for one cycle after the edge at
which the step ends. A step runs from the edge that sampled ``step_start``
until that edge, and a ``step_start`` sampled at the edge at which a step
ends starts the next step. ``STEP_CYCLES`` counts to the last voltage beat
in either case.

Resets and ports
----------------

While the core is in reset (``doc/specification.rst``, Reset), ``inj_ready``,
``volt_valid`` and ``step_done`` are low, so no injection or voltage handshake
completes. ``step_start`` is ignored. While the APB domain is in reset,
``apb_pready`` is low. Both reset inputs may be asserted at any time.

===========  ==============================================  ==============
reset        effect                                          minimum length
===========  ==============================================  ==============
``rst_n``    ends any step, clears every control register,   64 ``clk``
             returns the configuration to reset values       cycles
``presetn``  clears the bridge only                          5 ``pclk``
                                                             cycles
===========  ==============================================  ==============

APB
---

The APB slave follows AMBA APB with wait states. ``apb_pready`` rises once the
core has done the access, 5 to 8 ``pclk`` cycles after the setup phase. Byte
strobes and protection are not used, and ``apb_paddr[1:0]`` is ignored. A read
of an unmapped address returns 0 with ``apb_pslverr``, and a write to one has
no effect and ends with ``apb_pslverr``. An access while the core is in reset
ends with ``apb_pslverr`` and no effect, with read data 0, at most 8 ``pclk``
cycles after the setup phase.

Registers
---------

All registers are 32 bits and live in the core domain.

======  ================  ====  ==========  =====================================================
offset  name              type  reset       fields
======  ================  ====  ==========  =====================================================
0x000   ``ID``            RO    0x4E530001  identification
0x004   ``STATUS``        RO,   0           bit 0 ``busy`` (a step runs), bit 1 ``start_error``
                          W1C               (``step_start`` during a step, sticky, write 1 to
                                            clear), bit 2 ``streaming`` (stream-in)
0x008   ``LOAD_TARGET``   RW    0           bits 3:0: 0 to 7 tile, 8 trunk; others load nothing
                                            and leave ``LOAD_POINTER`` unchanged
0x00C   ``LOAD_POINTER``  RW    0           bits 7:0: word address of the next coefficient word;
                                            with ``LOAD_TARGET`` 8 the word is ``pointer[6:0]``
                                            of the 128-word trunk store, and the pointer
                                            advances modulo 128
0x010   ``SCALE``         RW    0           bits 3t+2:3t: scale of tile t, bits 26:24: trunk scale
0x014   ``STEP_CYCLES``   RO    0           cycles of the last step, first injection beat to
                                            last voltage beat, both edges counted
0x018   ``STEP_COUNT``    RO    0           bits 15:0: completed steps, wrapping
======  ================  ====  ==========  =====================================================

Bits outside the named fields read 0 and ignore writes.

A write to ``LOAD_TARGET``, ``LOAD_POINTER`` or ``SCALE`` while a step runs
has no effect and ends with ``apb_pslverr``. A write to ``LOAD_TARGET`` or
``LOAD_POINTER`` while a coefficient beat is being written takes effect after
that beat's words, so a beat's words never split between two stores. A
write to ``STATUS`` clears the error bits whose write data bit is 1, and is
allowed at any time. Writes to read-only fields are ignored without error.

``STEP_CYCLES`` counts the cycles from the edge that accepted the first node
beat to the edge that took the last voltage beat, both included, so a step
whose first beat and last beat share an edge would read 1. It is written at
``step_done`` and holds until the next.

Requests that meet
------------------

==========================================  ============================================
case                                        outcome
==========================================  ============================================
``step_start`` during a step                ignored, ``STATUS.start_error`` set
coefficient beat during stream-in           written, stream-in waits for it to finish
coefficient beat after the 192nd node beat  waits in the port register until step end
node beat while no step runs                waits in the port register until stream-in
``volt_ready`` low                          the beat holds, the tiles stall as needed
gaps on ``inj_valid``                       cost their cycles only
APB access while the core is in reset       ``apb_pslverr``, no effect
APB write to configuration during a step    ``apb_pslverr``, no effect
APB access during ``presetn``               no ``apb_pready`` until the reset ends
==========================================  ============================================

Tile ports
----------

The tile registers every input and output at its boundary. Its ports are used
only by the top.

================  ====  =====  ==============================================================
port              dir   width  function
================  ====  =====  ==============================================================
``clk``           in    1      core clock
``rst_n``         in    1      synchronous reset, active low, registered at the boundary
``tile_id``       in    3      tile number, tied at the top
``scale``         in    3      subtree scale, static during a step
``start``         in    1      one-cycle pulse, starts the program at word 0
``done``          out   1      one-cycle pulse once the end block is reached, the pipeline
                               is empty and every send has left
``in_valid``      in    1      input bus transfer for this tile
``in_kind``       in    2      0 coefficient word, 1 fetched word, 2 junction voltage
``in_addr``       in    8      kind 0: word address; kind 1: fetch tag in bits 1:0
``in_data``       in    128    kind 0: the word; kind 1 and 2: value in bits 95:0
``out_valid``     out   1      output transfer, high only in the tile's slots
``out_kind``      out   2      0 fetch request, 1 z write, 2 voltage, 3 equivalent
``out_node``      out   6      local node (fetch, z write, voltage)
``out_data``      out   96     z, voltage or equivalent; for a fetch, the tag in bits 1:0
``out_hold``      in    1      collector full: no voltage in a slot two cycles after
``scan_en``       in    1      scan shift enable
``test_mode``     in    1      test mode
``scan_in``       in    5      scan chain inputs
``scan_out``      out   5      scan chain outputs
================  ====  =====  ==============================================================

Cycle 0 is the cycle in which ``start`` is high at the tile's pin. The tile's
slots at its pins are the cycles ``c >= 4`` with ``c mod 4 = tile_id mod 4``,
and the slot reaches buffer A when ``(c / 4) mod 2 = tile_id[2]`` and buffer
B otherwise. In a slot the tile may present one transfer. A fetch or a z write
for local node ``n`` may use only a slot of buffer ``n mod 2``. A voltage may
not use slot ``c`` if ``out_hold`` was high at cycle ``c - 2``. Outside its
slots ``out_valid`` is low.

The boundary register delays ``rst_n`` by one edge. The tile is in reset at
every edge from the one after ``rst_n`` is first sampled low up to the first
edge at which it is sampled high again. At these edges the control registers
clear, and ``start`` and ``in_valid`` are ignored. From the first of them
until the tile takes a ``start``, ``out_valid`` and ``done`` are low. A
``start`` at the next edge is taken.

Every tile input but ``clk`` takes at most 200 ps of transition at its pin,
at every corner. The tile's Liberty views carry that limit on each data input
(``max_transition``) and take each input's setup check at it; their hold
checks are taken at 0 ps (``doc/integration.rst``, Views). Each output
carries the load limit of the cell that drives it inside the tile
(``max_capacitance``), which counts the output's wire inside the tile.

The top answers a fetch with a transfer of kind 1 carrying the request's tag,
after a fixed delay. Fetched words of one buffer arrive in request order, but
those of the two buffers can overtake each other, which the tag resolves. A
junction voltage arrives unrequested once the interface solver has it.
Coefficient words arrive only while the tile is not running.
