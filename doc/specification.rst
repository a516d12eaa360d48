Glomma-NS specification
=======================

Glomma-NS solves the nodal equations of one three-phase distribution feeder in
every time step of a real-time grid simulator. The feeder is torn at eight
lateral junctions. Eight identical tiles (``ns_tile``) each own one lateral
subtree of 48 nodes and eliminate it from leaf to root, which leaves a
Thevenin equivalent at its junction. The interface solver solves the trunk
against the eight equivalents and returns each junction voltage, and the tiles
then back-substitute from root to leaf. The factors (a block LDL^T of the nodal
admittance matrix, computed offline) are loaded into the coefficient stores
before the first step, so a step does only forward and back substitution on
that step's injections.

The design is built in ASAP7 at 850 MHz (``clk``, 1176 ps) with a 100 MHz APB
clock (``pclk``) that is asynchronous to it. The reference model in
``model/`` defines every result bit, and the ports and registers are given in
``doc/interface.rst``.

Number formats
--------------

Node values (injections, z values, voltages and equivalents) are 32-bit two's
complement fixed point. A node value has three phases, packed as a 96-bit
vector with phase a in bits 31:0, phase b in bits 63:32 and phase c in bits
95:64. The hardware never interprets the binary point of a node value, so the
host chooses it.

Coefficients are 18-bit two's complement integers with 17 fraction bits plus a
power-of-two scale ``s`` (0 to 7) per subtree and one for the trunk. A
coefficient ``k`` stands for the real value ``k * 2^-(17+s)``. The total shift
``h = 17 + s`` is therefore between 17 and 24.

Sums are 56-bit two's complement. A product of a coefficient and a node value
is exact (50 bits). A sum is opened in one of two ways:

* by a load, which places a node value ``v`` at the accumulator's fraction
  position, giving ``v * 2^h``;
* by a row with the ``first`` flag, which starts the sum at zero.

Each row adds the dot product of its three coefficients with the three phases
of one operand. When the last row into a phase is added, the phase is closed:
the sum is shifted right by ``h``, rounded once half to even, and saturated to
the 32-bit range. A closed phase holds this 32-bit result and can be read as an
operand. A load with the close flag and no rows closes at once, giving back
``v`` exactly.

The reference model computes ``round_half_even(sum / 2^h)`` on the exact
integer sum and saturates it. The hardware sum wraps at 56 bits, so the
schedule generator rejects any program in which a phase sum could reach
``2^55`` in magnitude. The bound of one phase sum is
``2^31 * (L + sum of |k|)``, where ``L`` is ``2^h`` if the sum was opened by a
load and 0 otherwise, and the sum runs over every coefficient that is added
into that phase before it closes. A program is accepted only when the bound is
below ``2^55``, that is ``L + sum |k| < 2^24``. With ``s = 7`` a loaded sum can
never pass, so such a subtree needs a lower scale.

Units
-----

=========================  =======  ==============================================================
unit                       level    contents
=========================  =======  ==============================================================
injection feeder           top      port register, unpacking, buffer writes, coefficient-load path
injection buffers A and B  top      two ``fakeram_256x128`` behind ``sram_256x128``
tile (``ns_tile``)         block    coefficient store, sequencer, solve engine with ``SLOTS`` slots
interface solver           top      solve engine with its own slot count, trunk store
                                    (``fakeram7_128x64`` behind ``sram_128x64``)
voltage collector          top      per-side result queue, pairing, port register
step sequencer             top      step phases, side-bus time slots, step cycle counter
configuration registers    top      scales, load target and pointer, status and counters (``clk``)
APB bridge                 top      ``pclk`` side of each register access
reset synchronizers        top      one per domain
=========================  =======  ==============================================================

The solve engine (``ns_engine``) is shared by the tile and the interface
solver. It holds the register file of ``SLOTS`` slots, each of three phases of
56 bits, the three 18x32 multiply lanes, the accumulator and the rounding
stage.

Step
----

A step runs in five phases.

1. Stream-in. After ``step_start`` the engine sends 192 node beats. Beat ``k``
   carries node ``2k`` in bits 127:0 and node ``2k+1`` in bits 255:128. The
   feeder writes node ``2k`` to buffer A at word ``k`` and node ``2k+1`` to
   buffer B at word ``k``. Global node ``g`` belongs to tile ``g / 48`` as its
   local node ``g mod 48``, so tile ``t`` finds its local node ``n`` in buffer
   ``n mod 2`` (0 is A) at word ``24t + n/2``.
2. Forward elimination. Each tile runs its program. It opens a node by loading
   its injection, adds the contributions of its children, closes it,
   computes ``z = D^-1 w`` into another slot and writes ``z`` back over the
   node's injection in the buffer. The root's contribution to its junction is
   the tile's equivalent.
3. Interface solve. The interface solver loads each equivalent as it arrives,
   runs the trunk program and sends each junction voltage to its tile.
4. Back-substitution. Each tile loads ``z`` of each node back from the buffer,
   adds the contribution of its parent's voltage, closes the node and sends its
   voltage to the collector.
5. Stream-out. The collector pairs voltages into 256-bit beats in completion
   order. Each half carries its node number, so the port's order is free. The
   step ends when all 384 voltages have left and every tile and the solver are
   done.

Signs are folded into the coefficients offline, so every row adds.

Programs
--------

A program is a sequence of blocks. A block has a 30-bit control field and
either three rows or none. Row ``r`` of a block adds into phase ``r`` of the
block's target slot, or into phase ``2-r`` when the block is reversed. A block
executes in this order: an optional buffer fetch request, an optional load of
the target, then its rows in order. The program ends at the first block whose
control field is all zero, which does nothing. The block control field is:

=======  ==========  =================================================================
bits     field       meaning
=======  ==========  =================================================================
4:0      target      target slot
9:5      operand     operand slot of the rows (tile: 31 is the junction voltage)
10       load        load the target (all three phases) before the rows
11       load_own    load source is the target's own closed value (trunk only)
12       first       each row opens its phase at zero
13       close       each row closes its phase (with ``norows``: the load closes)
15:14    send        after the target closes: 0 none, 1 z write, 2 voltage, 3 equivalent
21:16    node        tile: local node of the send; trunk: tile that receives the voltage
22       norows      the block has no rows
28:23    aux         tile: local node to fetch (63 for none); trunk: tile whose equivalent is loaded
29       reverse     rows add into phases 2, 1, 0 in that order
=======  ==========  =================================================================

Two blocks into the same target, the first in order and the second reversed,
add into phase 2 on consecutive cycles, which uses the accumulator's bypass.
The schedule generator alternates the order of consecutive blocks into one
target for that reason, so the workloads use the bypass.

In a tile, a load takes the next fetched buffer word, in the order of the
fetch requests. In the trunk, a load takes the equivalent of tile ``aux[2:0]``
and waits until it has arrived, and ``load_own`` takes the target's closed
value back to the accumulator position.

A tile may queue a fetch request before its block starts. While a block that
has queued its own request waits to issue any step but its last, the next
block's request is queued as soon as that block has been read from the store,
unless the waiting block writes the z that the request fetches. The early
request still keeps the limit of four outstanding fetches and waits for room
in its buffer's queue.

A tile's coefficient word is 128 bits: row 0 in bits 53:0, row 1 in bits
107:54, and a 20-bit field in bits 127:108. A row holds three 18-bit
coefficients, the one for phase a of the operand in its low bits. Two blocks
take three words: words ``3m``, ``3m+1`` and ``3m+2`` hold rows A0 A1, A2 B0
and B1 B2, and their fields form one 60-bit field (``3m`` lowest), whose bits
29:0 are the control of block A and bits 59:30 that of block B. A block with
``norows`` keeps its place in the packing with zero rows. The program starts at
word 0. The end block takes a block's place in the packing, and any word after
it is never read.

A trunk word is 64 bits: one row in bits 53:0 and a 10-bit field in bits
63:54. A block takes three words, whose fields form its 30-bit control
(first word lowest), and starts at word 0. A block with ``norows`` still takes
three words.

Schedule rules
--------------

The hardware issues in order and stalls a block or row until it is safe, so a
program that breaks a rule below stalls or deadlocks but never computes a
wrong value, except for the overflow bound, which the generator alone holds.

* A row waits until all three phases of its operand slot are closed.
* A load, and a row with ``first``, wait until their target (for a row, its
  phase) is closed and no send from it is pending.
* A send reads the target slot after its three phases are closed, and the
  slot can be opened again only after that.
* A tile has at most four fetches whose words have not been loaded yet.
* A tile fetch of a node's ``z`` is placed at least six rows after the last
  row of the block that writes that ``z``.
* Every phase sum meets the overflow bound.
* A tile program holds at most 256 words and a trunk program at most 128. A
  tile program uses only slots below ``SLOTS`` and a trunk program only the
  interface solver's 9 slots (0 to 8), each also 31 as an operand for the
  junction. A trunk program that names slot 9, 10 or 11 stalls the step for
  good.

The generator in ``model/`` rejects a subtree that breaks any of these, or one
whose bound can only be met by a scale it was told not to use.

Solve engine pipeline
---------------------

=====  ========================================================================
stage  work
=====  ========================================================================
C      coefficient word registered from the store, row selected
R      issue: operand read (three closed 32-bit phases), or load data taken
M1     radix-4 Booth partial products of the three 18x32 products,
       compressed together to three carry-save rows
M2     last carry-save level and the one carry-propagate add of the
       product sum
M3     target phase read from the register file; a load writes its target
A      accumulate into one phase with bypass of the previous cycle's result,
       and write-back
W      shift by ``h``, round half to even, saturate, write the closed phase
=====  ========================================================================

The accumulate loop (bypass select, 56-bit add, write-back) closes in one
cycle, with no multicycle path. The target phase is read in M3, so only the
previous cycle's result needs a bypass. A row issued in R at cycle ``t`` that
closes a phase writes it at the end of W (cycle ``t+5``), so the value is an
operand in R at ``t+6``. A load issued at ``t`` writes at the end of M3, so a
row issued at ``t+1`` into the same slot reads the loaded value in M3.

Timing of a node
~~~~~~~~~~~~~~~~

On a chain each node takes eight cycles in the forward sweep: three rows into
the parent, then the six-cycle operand bound before the parent's rows can
start, with the load and the three rows of ``D^-1`` in the gap. Each node also
needs two buffer accesses (an injection fetch and a ``z`` write), and a tile
owns one access every four cycles, so every topology takes eight cycles a
node. The back-substitution of a node needs a ``z`` fetch and a voltage send,
which also take two of the tile's transfer slots.

Side buses and time slots
-------------------------

During a step each buffer does one access per cycle, and each tile owns one
transfer slot every fourth cycle. Counting cycles ``c`` from the tiles'
``start``, tile ``t`` (west tiles 0 to 3, east tiles 4 to 7) owns the slots
with ``c mod 4 = t mod 4``. A west tile's slot reaches buffer A when
``(c / 4) mod 2 = 0`` and buffer B otherwise, and an east tile's the opposite,
so in every cycle one buffer serves a west tile and the other an east tile. A
transfer that needs no buffer (a voltage or an equivalent) can use any of the
tile's slots.

The top has one input bus and one output bus per side. The output bus carries
the transfer of the side's tile that owns the cycle. The input bus carries, in
each cycle, at most one of: fetched data for one tile, a junction voltage for
one tile (when no fetched data uses the bus), or a coefficient word (while no
step runs past stream-in).

Cycle budget
------------

==============================================  ======  =========
phase                                           chain   branching
==============================================  ======  =========
stream-in                                       192     192
first fetches                                   15      15
forward, 48 nodes at 8 cycles                   384     384
equivalents out                                 6       6
interface solve, 8 junctions                    130     130
junction voltages back                          6       6
back-substitution, 48 nodes at 8 cycles         384     384
collector tail                                  8       8
total                                           1,125   1,125
==============================================  ======  =========

The bound of 1,200 cycles from the first injection beat to the last voltage
beat leaves about 6% of margin. The testbench measures the figure.

Reset
-----

Each domain has one reset synchronizer of two flip-flops without asynchronous
clear, which samples the raw reset on every edge. Assertion and release are
both synchronized, so every reset-driven signal changes only after a clock
edge. The synchronizer output gates the domain's port handshakes
(``inj_ready``, ``volt_valid``, ``step_done``, ``apb_pready``) and clears the
control registers at the next edge as a synchronous reset. It reaches each tile
through one register stage. Datapath registers, the register file and SRAM
contents have no reset.

The core domain is in reset from the second rising ``clk`` edge after
``rst_n`` falls until the second rising edge after it rises. The synchronizer
flops power up in an unknown state, so the core's state is undefined until
``rst_n`` has been sampled low at two rising edges, and the RTL assertions
are judged only from then on. A reset of the
core alone returns the configuration to its reset values and ends any step.
A reset of the APB domain alone leaves the configuration and any running step
untouched, and an APB access in progress may or may not take effect.

Minimum reset lengths:

* ``rst_n`` low for at least 64 ``clk`` cycles (75.3 ns). The core needs 2
  cycles for the synchronizer, 1 for the tiles' register stage and 1 to clear.
  The bridge must also see the core in reset through its own two-flop
  synchronizer (up to 3 ``pclk`` cycles), end a pending access with an error
  and drop its request (1 ``pclk`` cycle), and the core must see the request
  drop (3 ``clk`` cycles) before it leaves reset: 4 ``pclk`` plus 7 ``clk``
  cycles, 48.2 ns, which 64 ``clk`` cycles cover with margin.
* ``presetn`` low for at least 5 ``pclk`` cycles (50 ns). The bridge needs 2
  cycles for its synchronizer and 1 to clear, and the core side must see the
  request drop and drop its acknowledge (4 ``clk`` cycles) and the bridge must
  see that (3 ``pclk`` cycles) before a new access starts.

APB bridge
----------

The configuration has one copy, in the core domain. The bridge turns each APB
access into a four-phase request and acknowledge handshake to the core. The
address, write data and direction are held in ``pclk`` registers from the
request until the acknowledge, and the read data and error flag in ``clk``
registers from the acknowledge until the request drops, so every crossing is
a qualified bus behind a two-flop synchronizer. The core takes no access
while it is in reset, so a reset that cuts a read leaves the read data and
error flag as the core last loaded them. While the core is in reset (as
seen through a two-flop synchronizer in ``pclk``) an access completes with
``apb_pslverr`` and no effect, and a pending request is dropped; a read
that the core took before its reset may instead end with its value and no
error.

Scan and clock gating
---------------------

Every flip-flop is a scan flip-flop except the synchronizer stages. Chains
never mix clocks, none ends on a synchronizer's first stage, and the APB
domain has a chain of its own. A tile has as many chains as its flop count
divided by 1,000, rounded up. Clock gates are the ICG cell behind the wrapper
``clock_gate``, with the test enable driven by ``scan_en``. Every register-file
slot phase has its own gate.

In mode ``func`` both ``scan_en`` and ``test_mode`` are 0. In mode ``shift``
both are 1, and ``clk`` runs at 10 ns.

Chains are stitched after global placement, in order of location. The flops
of one clock are cut into as many vertical stripes of equal flop count as the
clock has chains, and each stripe is walked in 10 um bands of alternating
direction. A chain enters at its ``scan_in`` bit and leaves at the same bit
of ``scan_out``. The scan flop (SDFH) has an inverting output only, so a chain
of odd length inverts the shifted pattern.

==========  =====  ========  ==========================================
level       clock  chains    scan port bits
==========  =====  ========  ==========================================
ns_tile     clk    5         0 to 4
glomma_ns   clk    3         40 to 42 (tile ``t`` uses ``5t`` to ``5t+4``)
glomma_ns   pclk   1         43
==========  =====  ========  ==========================================

Floorplan and clocking
----------------------

Utilization is the area of standard cells (taps included) and SRAM macros over
the core area. At the tile that is its own cells and its coefficient store. At
the top it is every cell and SRAM of the design, the tiles' contents included,
because a tile's outline is not filled area. The target is 58% at the tile and
52% at the top, with the die at 1.6:1.

Tile
~~~~

The tile is hardened once and placed eight times. The coefficient store
stands in the north-west corner, mirrored so that its pins face east. The
lanes lie beside its pin edge, the register file and accumulator east of them,
and the boundary registers along the south edge, where every signal pin lies
(on M5, east end first: output bus, input bus, control). Signals route on M2 to
M6, and M7 is left free for the top. The grid has M1 and M2 rails with M5 and
M6 straps, and the supply pins are on M6.

The outline follows from the measured cell area of the scan netlist (every
flop counted as its scan flop), 2% for repair at placement (1.2% was
measured in run R4), the taps and the store, at 58% and a height-to-width
ratio of 1.25. In run R6 this gives a die of 86.832 by 108.00 um. The strip south of the
store must be at least 14 um high, so that it holds taps and the boundary
registers.

Top
~~~

A band across the south edge holds the port registers in pin order, the
feeder, the collector and the side-bus registers. A spine runs from the band to
the north edge. The interface solver fills the spine's lower part, next to the
band that it talks to. The two injection buffers stand side by side at the
spine's head, their pin edges facing a routing strip between them, with the
trunk store below buffer A. A strip of 14.04 um above them, at the north edge,
holds the APB bridge, the step sequencer and the configuration registers.
With the buffers at the spine's foot (runs R6 to R14), the solver spread along
the band instead, and the band's horizontal wires overflowed beside the spine
(run R15). Two columns of two tiles stand on
each side of the spine, west tiles in R0 and east tiles in MY, so that every
tile's pins face the spine. The south-row tiles' pins face the band. The
north-row tiles' buses cross the south-row tiles on M7 and reach their pins
through the horizontal channel, which holds wires only. Strips under 14 um
beside a macro (the channels, the buffer strip and the gaps beside the SRAMs)
are covered by placement blockages, because rows there get no taps.

The heights and widths are sized from the wires that cross them, at 70% of
the tracks:

==================  ====================================  ========
strip               wires and layers                      size
==================  ====================================  ========
band                625 nets of one side, M4 and M6        24.84 um
horizontal channel  266 tile signal pins, M4 and M6        10.80 um
column channel      nothing crosses, two macro halos       2.16 um
buffer strip        532 SRAM pins, M3, M5 and M7           11.88 um
==================  ====================================  ========

The tile row then needs a core width of about 401 um, which at 1.6:1 leaves
a band of only 22 um, so the band sets the height at 2 x 108.00 + 10.80 +
24.84 = 251.64 um and the width follows from the ratio (405.216 um). The
spine takes the extra width (53.57 um, against 49.3 um for the two buffers,
the strip and two halos). With 2.16 um margins the die is 409.536 by
255.96 um.

The content of the top is 49,172 um2 (eight tiles of 3,735 um2 of cells and
1,404.5 um2 of store, 4,889 um2 of the top's own cells and taps and 3,170 um2
of its SRAMs), so this arrangement gives 48.2% at the floorplan and 48.6%
placed, against the 52% target. Reaching 52% needs a core of about
94,600 um2, that is a height near 243 um and a width near 389 um: the band
and the horizontal channel together may take 27 um, and the spine 37 um.
Because the band already sets the height, narrowing the spine (by stacking
the buffers) alone does not help. The candidates are a horizontal channel
reduced to its macro halos, where each north-tile pin is reached by an M7
wire that lands on it, which leaves 22.8 um for the band (72% of its M4 and
M6 tracks), together with stacked buffers for the narrower spine. It must be
shown by a global route of the top before the outline is frozen. These
figures come from run R6 in ``runs/``.

Clocks
~~~~~~

``clk`` and ``pclk`` are the only clocks and nothing divides them. The top's
``clk`` tree must allow for the tile's own insertion delay from its views, and
the SRAM clock pins hang on the register tree, not on a separate macro tree.
The tile's flow repairs hold with an 8 ps margin beyond the 8 ps
uncertainty, because hold inside a block reads worse in flat timing; the
tile's sign-off reads hold +8.1 ps at FF (run R38).

The trees are built by the tree builder from a root buffer and BUFx4 to
BUFx12f buffers in LVT, with clock wires estimated on M5 and routed on M4 to
M6 (tile) or M4 to M7 (top). The builder gives every level of its trees the
root buffer. The top's is BUFx16f. In the tile, where 45 clock gates each
drive a tree of their own, it is BUFx8, and the builder adds no dummy loads.
That took the tile's tree from 176.8 to 94.8 um2 (run R19). A leaf holds at
most 12 sinks within 30 um at both levels. The gated trees of the tile's
register file keep the builder's own leaves of up to 20 sinks, so on the
global route every leaf whose registers see more than 50 ps of slew at SS
gets a second driver of the same cell, fed from the same net, for its
farther half (92 leaves in run R42; the top splits its leaves above 60
ps). The ECO stage splits the leaves still
over 70 ps at SS on the extracted routes, each new driver beside the first
(4 leaves in run R24). The clock slew limit is 60 ps at TT.

The SRAM clock pins are taken off the net before the tree is built. Each then
gets a driver of its own beside the pin, fed from the net above the register
leaf nearest to it, so that the macro's wire does not load that leaf. At the top the tiles' clock pins are sinks
with the insertion delay of the tile's views. The flow repairs setup and hold
at SS and FF together after the tree and again on global-route parasitics,
with ``scan_en`` and ``test_mode`` left free so that shift paths get hold
repair too. Port budgets count from the mean arrival of the tree, so the SDC
is read again once the tree exists, and again whenever the parasitics change
(after global routing and after extraction), because the register that
stands for the mean is chosen when the SDC is read.

The tile's data and control inputs (``in_*``, ``start``, ``scale``,
``tile_id`` and ``out_hold``) have a minimum input delay of 35 ps. Each comes
from a top register whose clock is balanced to the tile's mean arrival, and
that register's clock-to-output at FF is about 45 ps. With a minimum of 0
the chains on these inputs held 744 of the 836 hold buffers of R9's tree
(counted in run R19). Flat timing checks the hold across the edge. ``rst_n``
and the scan ports keep a minimum of 0. Hold is repaired with the kit's HB
delay cells allowed, and only there.

Power
~~~~~

The IR-drop budget of 3% per rail is split as 2% at the top and 1% in the
tile. SRAM power is counted at 3.0 mW for each 256x128 macro and 1.5 mW for
the 128x64 macro. The top's IR run loads each tile instance's supply pins with
the routed tile's power under the sustained workload, its store included, and
fails if that figure is missing, because the tiles' current flows through the
top's mesh.

The top is fed from micro-bumps over its M9 mesh. Each rail has its own
array at a 50 um pitch. Both arrays share their rows, the first 25 um from
the south edge, so that each rail has bumps over the band, and VSS stands
half a pitch east of VDD along them. A bump's pad is 16 um square and
stands over the M9 strap of its net nearest the array position, and the
supply enters at points 2 um apart along that strap under the pad. The
resulting feed points are generated by ``scripts/bumps.tcl`` from the grid
(``make bumps``) into ``signoff/glomma_ns.bumps.toml``, which the sign-off
configuration includes. The tile is fed over its M6 supply pins. SLVT stays at or below 35% of the cells at each level.

Sizes
~~~~~

==========================  =========  =========  ======================
figure                      planned    measured   run
==========================  =========  =========  ======================
tile cells at 16 slots      24,000     28,255     R1
tile cells at 12 slots      24,000     23,436     R6
top cells                   17,000     31,444     R6
design cells                209,000    218,932    R6
==========================  =========  =========  ======================

At the first synthesis each slot added about 750 cells to a tile, so
``SLOTS`` = 12, the lowest allowed, brought the tile nearest 24,000 (24,850).
Splitting the multiply over two stages later took the tile to 23,436 cells.
The top is far above its planned 17,000 cells because the interface solver
(20,840 cells at 9 slots) is built from the tile's engine, as the
architecture requires. The corrected planned size is about 32,000 cells for
the top and 220,000 for the design, within the 34,000 of the top's limits.

Test plan
---------

The self-checking testbench ``tb/glomma_ns_tb.sv`` reads and drives only the
top's ports, and it compares every voltage with the reference model's. A run
is named by its plusargs in ``design.json``. Sign-off repeats every run on the
synthesized and the final netlists, from three random start states and from
all ones. The runs below cover the reset cases and the two pipeline bounds of
the requirements.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - case
     - run
     - what it checks
   * - ``rst_n`` alone, in mid-traffic
     - ``test=reset_core +verilator+rand+reset+1``
     - ``rst_n`` is low during stream-in, the interface solve and
       stream-out, and for 64 cycles in the forward sweep and in the
       back-substitution. No injection, voltage or ``step_done`` handshake
       completes while the core is in reset, APB accesses during the reset
       end with ``apb_pslverr`` and no effect, the registers then read their
       reset values, and the following steps are bit-exact.
   * - ``presetn`` alone, in mid-traffic
     - ``test=reset_apb``
     - ``presetn`` is low during stream-in with a read in flight, while idle
       with a write in flight, and during stream-out with a rejected write in
       flight. ``apb_pready`` stays low in reset, the configuration keeps its
       values, and the running step ends bit-exact.
   * - access in the first cycle after ``rst_n``
     - ``test=reset_core +verilator+rand+reset+1``
     - After the resets in the forward sweep and in the back-substitution,
       ``step_start`` is high at the third rising ``clk`` edge after
       ``rst_n`` rises, the first at which the core is out of reset, and that
       step is bit-exact. After every other core reset an APB access starts
       in the first ``pclk`` cycle. It may still see the core in reset, so
       the bench checks that its effect and read data agree with
       ``apb_pslverr``.
   * - access in the first cycle after ``presetn``
     - ``test=reset_apb``, ``test=reset_min +seed=1 +verilator+rand+reset+2
       +verilator+seed+7``
     - An access whose setup phase is sampled at the third rising ``pclk``
       edge after ``presetn`` rises completes without error and reads the
       configuration as it was before the reset.
   * - ``rst_n`` alone at its minimum length
     - ``test=reset_min +seed=1 +verilator+rand+reset+2 +verilator+seed+7``
     - ``rst_n`` is low for 64 ``clk`` cycles at a random point of a step
       that runs with random injection gaps, ``volt_ready`` stalls and APB
       traffic. The registers then read their reset values and the next step
       is bit-exact.
   * - ``presetn`` alone at its minimum length
     - same run
     - ``presetn`` is low for 5 ``pclk`` cycles at a random point of such a
       step. The configuration is unchanged and the step ends bit-exact.
   * - both resets at their minimum lengths
     - same run
     - Both resets fall together at a random point of such a step. The
       power-on reset of this run also holds ``presetn`` low for exactly 5
       rising ``pclk`` edges and ``rst_n`` for exactly 64 rising ``clk``
       edges.
   * - from a random start state
     - same run
     - Every flip-flop, the register files and the SRAMs start from random
       values, and the minimum-length power-on reset must bring the design
       up for all 91 steps of the run. The netlist runs of sign-off add
       three more random starts and all ones.
   * - in each cycle of a transfer between clocks
     - same run
     - ``presetn`` falls in each of the 8 ``pclk`` cycles of an APB write,
       from its setup phase to the cycle after ``apb_pready``, then both
       resets in each of those cycles, and ``rst_n`` alone in each of the 69
       ``clk`` cycles that the write spans. Each time the write has taken
       effect or not as ``apb_pslverr`` reports, no access is pending when
       ``rst_n`` rises, and the next step is bit-exact. Then ``rst_n`` alone
       falls in each of the 69 ``clk`` cycles that a read of ``SCALE``
       spans, with ``SCALE`` holding 0x785B3AA. Each read returns that value
       without ``apb_pslverr`` or 0 with it, within the APB's bound, no
       access is pending when ``rst_n`` rises, and ``SCALE`` reads 0
       after the reset.
   * - accumulate into one slot on consecutive cycles
     - ``test=bypass``
     - The bypass count described below is at least 1.
   * - operand usable six cycles after the read that completes it
     - ``test=chain``
     - The six-cycle count described below is at least 1, and no step is
       shorter than the schedule allows at six cycles.

The read sweep ends each read with one of the two outcomes the interface
allows: the register's value without ``apb_pslverr`` where the core took the
read before the reset reached it, and 0 with ``apb_pslverr`` where the bridge
saw the core in reset first. In the sign-off bench run of ``test=reset_min
+seed=1 +verilator+rand+reset+2 +verilator+seed+7`` (run R42) the read takes
6 ``pclk`` cycles after its setup phase, and of the 69 reads cut by
``rst_n``, 58 return the value and 11 end with ``apb_pslverr``.

The issue cycle of a row is not visible at the top's ports, so the two
pipeline bounds are shown from the programs that the bench loads together
with what the ports show.

The bypass count is the number of rows that add into the same slot and phase
as the row on the issue step before them, where the second row neither opens
the phase nor requests a fetch and its operand was completed at least six
issues earlier. The schedule rules give such a row no reason to wait, so it
issues in the cycle after the first and its accumulate takes the first row's
result from the bypass. Rows that the rules could hold are left out, so the
count is a lower bound. The bit-exact voltages show the sums that the bypass
formed. Run ``test=bypass`` counts 26 such rows, 13 in each of its 2 steps and
11 of those in tile 3.

For the six-cycle count the bench computes, from the programs, the shortest
step that the schedule allows when every read of an operand waits a given
number of cycles after the read that completed it. Every other delay is
taken at its least: one issue a cycle from the cycle after the last node
beat, no fetch or transfer latency, and a sent value taken six cycles after
the row that completes it. A read that waits six cycles instead of seven
shortens the step by at most one cycle, so the number of reads at six cycles
is at least the bound at seven cycles minus the measured step. A read earlier
than six cycles would take the open sum, which the bit-exact voltages rule
out. Run ``test=chain`` measures 1,123 cycles in each step against bounds of
1,067 cycles at six and 1,170 at seven, so at least 47 reads in each step, 94
in all, came exactly six cycles after the read that completed their operand.
Run ``test=chain +case=branching`` loads the branching case instead, whose
steps are bound by the transfer slots (1,131 cycles against a bound of 944 at
seven), and fails because they show none.
