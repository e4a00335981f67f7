Tomball-RGD specification
=========================

Tomball-RGD decodes one stabilizer basis of up to 64 surface-code patches with a
renormalization-group decoder. Syndrome rounds enter on a 128-bit stream, eight
tiles match defects in space-time cubes, the top resolves what the tiles leave
over, and updated correction frames leave on a second 128-bit stream. The block
runs at 1.4 GHz (714 ps) in ASAP7. Ports and registers are specified in the
interface document.

Lattice
-------

The sizing parameter is the cube edge ``L`` (RTL parameter ``CUBE_EDGE``). The
RTL accepts 6 and 8 and stops elaboration on any other value, because an odd
``L`` gives coarse blocks of unequal size at the tile walls and ``L`` = 9 needs
more checks than a four-beat round carries. The block is built at ``L`` = 8.

A round holds the checks of a grid of ``4L`` columns (x) by ``2L`` rows (y).
Check ``(x, y)`` has index ``y*4L + x``, and beat ``b`` of a round carries
indices ``128b`` to ``128b+127``. At ``L`` = 8 the grid is 32 x 16 and fills
the 512 bits of a round. At ``L`` = 6 only indices below 288 are used, and the
rest are ignored on input and zero on output.

A window is eight consecutive rounds of one slot, ``t`` = 0 to 7. The detection
event at ``(x, y, t)`` is the XOR of check ``(x, y)`` in rounds ``t`` and
``t-1``. Round -1 is round 7 of the slot's previous window after the carry
update described below, or all zeros for the first window after the slot was
made live.

Edges and frames
~~~~~~~~~~~~~~~~

The matching graph has a spatial boundary west of x = 0 and east of
x = ``4L``-1 and a time boundary after t = 7. There is no boundary in y and
none before t = 0. Every site owns its edge toward -x (at x = 0 this is the west
boundary edge) and, for y >= 1, its edge toward -y. The ``2L`` east boundary
edges belong to the sites at x = ``4L``-1. Edges along t are measurement errors
and never enter a correction.

The correction frame of a slot is the XOR of every spatial edge chosen since the
slot was made live. It is 1024 bits wide, stored as 16 words of 64 bits.

.. list-table:: Frame layout
   :header-rows: 1

   * - frame bits
     - content
   * - ``y*4L + x``
     - -x edge of site (x, y)
   * - ``512 + y*4L + x``, y >= 1
     - -y edge of site (x, y)
   * - ``512 + y``
     - east boundary edge of row y

At ``L`` = 8 this gives 512 + 480 + 16 = 1008 edges. Every other bit is zero.

Window carry
~~~~~~~~~~~~

A defect that a tile matches to the late time boundary is not resolved in its
window. Its site's check in stored round 7 is inverted instead, so the next
window of the slot reads the defect again at t = 0 and can pair it with a defect
that only that window sees. This is why there is no early time boundary: an
error between two windows shows up as one defect in each, and the carry joins
them. The next window of a slot is loaded only after the carry of the previous
window has been written.

Tiles
-----

Tile ``(r, c)`` takes columns ``cL`` to ``cL+L-1`` and, with ``r`` = 1 for the
north row, rows ``L`` to ``2L-1``, or with ``r`` = 0 rows 0 to ``L-1``. A tile
works in local coordinates ``(x, y, t)``, in which local y = 0 is the layer next
to the spine. Global x is ``cL + x``. Global y is ``L + y`` in a north tile and
``L-1-y`` in a south tile. The spine-ward edge of local row ``y`` is the edge
between local rows ``y-1`` and ``y``, and for y = 0 the edge across the spine.
In a north tile it is the -y edge of global row ``L+y``. In a south tile it is
the -y edge of global row ``L-y``, and for y = 0 it belongs to the north tile,
so a south tile never writes it.

The load delivers one 64-bit beat a round, t = 0 to 7, with site ``(x, y)`` at
bit ``y*L + x``. A tile then decodes the cube in the phases below. Their result
is fixed by these rules alone, and the cycle counts are those of the RTL at
``L`` = 8.

.. list-table::
   :header-rows: 1

   * - phase
     - cycles
   * - halo exchange
     - 4
   * - growth, R steps
     - R
   * - wall A (east and west walls)
     - 5 (3 in column 3)
   * - wall B (spine wall)
     - 5 (3 in a north tile)
   * - coarse-graining
     - 2
   * - result words
     - 5

A cube takes 25 cycles at R = 4 from ``start`` to the last result word when
the words are taken at once, well inside the 96 cycles a window may take.

Halo and reservation
~~~~~~~~~~~~~~~~~~~~

Each tile sends the defects of its east layer (x = ``L``-1), west layer (x = 0)
and spine layer (y = 0) to the neighbour on that side, as it loaded them. A
tile has an east neighbour unless ``pos_col`` = 3, a west neighbour unless
``pos_col`` = 0, and always a spine neighbour. A defect on a layer that faces a
defect of the neighbour (east layer against the east neighbour's west layer at
the same y and t, and so on) is reserved. Reserved defects take no part in
growth, neither as a defect nor as a partner. The active set is the defects
that are neither reserved nor matched.

Growth
~~~~~~

Growth runs R steps, r = 1 to R, one cycle each, where R is the radius register
(1 to ``L``/2). Step r pairs active sites that lie exactly r apart on one line,
first along t, then along x among those still active, then along y among those
still active. On each line the pairing is greedy from the lowest position up: a
position p that is still active pairs with position p+r if that is active too,
and both leave the active set. Then every site that is still active and lies
exactly r from a boundary is matched to it, trying the late time boundary
first, then the west boundary (``pos_col`` = 0), then the east boundary
(``pos_col`` = 3). Boundaries come last so that a single error next to a
boundary, whose two ends lie one step apart, is paired and not sent to the
boundary end by end.

.. list-table:: Edges written in growth step r
   :header-rows: 1

   * - match
     - edges written
   * - pair along t
     - none
   * - pair (p, p+r) along x
     - the -x edges of sites p+1 to p+r
   * - pair (p, p+r) along y
     - the spine-ward edges of rows p+1 to p+r
   * - late boundary, from t = 8-r
     - none; the site's carry bit is inverted
   * - west boundary, from x = r-1
     - the -x edges of sites 0 to r-1
   * - east boundary, from x = ``L``-r
     - the -x edges of sites ``L``-r+1 to ``L``-1 and the row's east boundary
       edge

Edges and carry bits are accumulated by XOR over t and over steps into one bit
per site column ``(x, y)``.

Walls
~~~~~

The east tile of each east-west wall decides it. The west tile sends the mask
of its east layer's unmatched defects. The east tile pairs each of them with its
own unmatched defect at the same y and t on its west layer, writes that site's
-x edge, and returns the mask of the pairs, which the west tile removes. Wall B
then does the same across the spine after wall A has finished in both tiles: the
south tile sends its spine layer's unmatched defects, and the north tile pairs
them with its own at the same x and t and writes the spine-ward edge of its row
0. Because reservation is symmetric, every facing pair of defects across an
east-west wall is joined in wall A. A corner site that wall A has taken is no
longer offered in wall B.

Coarse-graining
~~~~~~~~~~~~~~~

The cube is cut into blocks of 2 x 2 x 2 sites. The anchor of a block is its
corner with the lowest global x, y and t: local (even x, even t) and, in local
y, the even row in a north tile and the odd row in a south tile. Each defect
left in a block is joined to the anchor by a path along x in its own row, then
along y in the anchor's column, then along t. So a defect at odd x writes its own
-x edge, and one in the block's other row writes the spine-ward edge of the
block's odd local row in the anchor's column. The block's leftover bit is the
parity of its defects.

Result words
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - index
     - content
   * - 0
     - -x edges, bit ``y*L + x``
   * - 1
     - spine-ward edges, bit ``y*L + x`` (row 0 is zero in a south tile)
   * - 2
     - east boundary edges, bit ``y``, in column 3 only, else zero
   * - 3
     - carry bits, bit ``y*L + x``
   * - 4
     - leftover bits of block ``(bx, by, bt)`` at bit ``bt*(L/2)^2 + by*(L/2) + bx``, in local block coordinates

Coarse levels
-------------

The top assembles the eight leftover words into the level 1 map of ``2L`` x
``L`` x 4 sites. Tile ``(r, c)`` block ``(bx, by, bt)`` is level 1 site
``X = c*L/2 + bx``, ``T = bt``, and ``Y = L/2 + by`` in the north row or
``L/2 - 1 - by`` in the south row. A site ``(X, Y, T)`` of level ``l`` stands
at its anchor, fine site ``(X*2^l, Y*2^l, T*2^l)``.

Levels 1 and 2 each run six passes in this order: x even, x odd, y even, y odd,
t even, t odd. Pass "x even" pairs every defect at an even X with a defect at
X+1 in the same Y and T, and the other passes likewise. A pair along x writes
the -x edges of the fine sites strictly east of the first anchor up to and
including the second, in the anchor row, which is ``2^l`` edges. A pair along y
writes the -y edges in the anchor column in the same way, and a pair along t
writes nothing.

Coarse-graining from level ``l`` to ``l+1`` groups 2 x 2 x 2 sites, with partial
blocks at the edges of the map. Each remaining defect is joined to its block's
anchor by the fine path along x in its own anchor row, then along y in the block
anchor's column. The parity of the block is its level ``l+1`` defect. Level 2
has ``L`` x ``L/2`` x 2 sites and level 3 has ``L/2`` x ``L/4`` rounded up x 1.

At level 3 the remaining defects are taken in index order ``(T*Y3 + Y)*X3 + X``
and paired first with second, third with fourth, and so on. A pair joins the
first to the second along x in the first's row, then along y in the second's
column. An odd defect is joined to the nearer spatial boundary along its row:
to the west, writing the -x edges of sites 0 to its x, when ``x + 1`` is at
most ``4L - x``, and otherwise to the east, writing the -x edges of the sites
east of it and the row's east boundary edge. After level 3 no defect is left.

The window's edge set is the XOR of the tiles' words 0 to 2, placed in the frame
by the tile's position, and every edge written by the coarse levels. The frame
stage XORs it into the slot's frame, or into a zero frame for the first window
after the slot was made live, stores the result and sends it. The carry words
are placed the same way into a 512-bit mask that is XORed into round 7 of the
window in its SRAM.

The reference model checks in every window that the boundary of the chosen
edges, time edges included, equals the detection events, where a match to the
late time boundary ends a path.

Top pipeline
------------

.. list-table::
   :header-rows: 1

   * - stage
     - unit
     - work per window
     - cycles at ``L`` = 8
   * - input
     - ``syn_in``
     - four beats per round written to the slot's window SRAM
     - 32 writes
   * - load
     - ``loader``
     - reads rounds -1 to 7 (36 words), forms detection events, sends each
       tile one 64-bit beat per round
     - 71 on average, 87 at most
   * - tiles
     - ``rgd_tile`` x 8
     - halo, growth, walls, coarse-graining, five result words
     - 61, with the result transfer
   * - collect
     - ``collect``
     - writes 40 result words into the window record, beside the tiles
     - 63
   * - coarse
     - ``coarse``
     - levels 1 to 3 on the leftover words
     - 26
   * - frame
     - ``frame``
     - carry update of round 7, 16 read-modify-writes of the frame
     - 67 (53 for a first window)
   * - output
     - ``corr_out``
     - eight 128-bit beats
     - 8

Every stage takes one window at a time and passes it on in order, so windows
leave in the order in which they were completed. The block sustains one round
every 12 cycles if every stage's interval is at most 96 cycles per window. The
window SRAMs share one request bus, and a window costs it 32 writes, 36 loader
reads and 8 carry accesses, 76 of the 96 cycles. The cycle counts above were
measured at R = 3 with 64 slots at full load. A source that never idles is
taken at about 9 cycles a round, the limit set by that bus. The rated rate
holds for rounds of at least three slots in turn, since a slot's next window
is loaded only after the carry of its previous window has been written
(interface, Frame latency).

Slots
~~~~~

A slot is idle, live or draining. Making it live is accepted only while it is
idle and no memory test runs. It clears the slot's half and round counters and
marks its next window as the first, whose round -1 is zero and whose frame
starts from zero. Clearing the live bit makes the slot draining. The round in
progress for it, if any, and its partial window are discarded. Its complete
windows are decoded and output, and it becomes idle once its last frame is
presented at the output, where ``corr_ready`` can still hold it, and no round
of it is in progress. ``STATUS`` bit 0 stays 0 until that frame has been
taken. Memories are enabled only for accesses of live and
draining slots.

Rounds
~~~~~~

A round is four consecutive beats, the last one marked by ``syn_last``. The slot
is taken from beat 0, and whether it is live is sampled there. A round that ends
with ``syn_last`` before its fourth beat, or whose fourth beat lacks
``syn_last``, is malformed: it is counted and dropped up to and including the
next beat with ``syn_last``, and the slot's round counter does not advance. A
round for a slot that is not live at beat 0 is accepted, dropped and counted. A
round whose slot is no longer live at its last beat is discarded and counted
the same way. ``syn_last`` thus restarts the beat count after any fault,
including a core reset in the middle of a round. A malformed round is
counted in ``MALFORMED`` only, whatever its slot's state.

A round is accepted at beat 0 only into a half whose previous window has been
loaded. Round 7 also waits until the window in the other half has been loaded,
because that window still reads the location as its round -1. One stalled round
holds the whole stream. ``syn_ready`` is a register, and a two-beat skid buffer
holds the beats, so the stall rules act on the buffered beat.

Scheduler
~~~~~~~~~

``sched`` keeps a first-in first-out queue of complete windows. A slot has at
most one window that is complete and not loaded, so the queue has 64 entries.
The head is loaded once the carry of the slot's previous window has been written.
All eight tiles start on the same window in the same cycle, once each has its
back buffer loaded and has finished its previous cube. The radius is taken
from the configuration register at the start and holds for the cube.

Result path
~~~~~~~~~~~

Each tile hands its result words to a register slice (``result_slice``,
instances ``u_result_slice_0`` to ``u_result_slice_7``) that is placed beside
it, and collect takes the words from the slices. A slice is a two-entry skid
buffer. Its ``res_ready`` to the tile and its valid, word and index toward
collect come straight from registers. A tile's output arrives late in the cycle
and must cross the block from a corner tile, so no path may run from it through
collect's logic to a register in the same cycle. A slice takes a word in every
cycle in which it has room, so a tile can hand over consecutive words while
collect serves the other tiles, and its ready is low only while both entries
are full. A word can reach collect one cycle
after the tile shows it. The slices are clocked and reset with collect, whose
stage gate is open from ``start`` until the window has gone to the coarse
stage, and a tile has no result word outside that time.

Memories
--------

Every SRAM is a single-port ASAP7 fakeram behind a wrapper (``sram_256x128``,
``sram_256x64``) that holds the test multiplexers.

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - contents
     - address
   * - ``u_win[0..15]``
     - fakeram_256x128
     - raw rounds of slots 4k to 4k+3
     - slot[1:0], half, round[2:0], beat[1:0]
   * - ``u_dmap[0..1]``
     - fakeram_256x64
     - window records by window sequence parity
     - record[1:0], word[5:0]
   * - ``u_frame[0..3]``
     - fakeram_256x64
     - frames of slots 16f to 16f+15
     - slot[3:0], word[3:0]

A window record holds the 40 result words of a window, tile ``i = 4r + c`` word
``k`` at word ``8k + i``. The collect stage writes one dmap SRAM while the
coarse and frame stages read the other, and waits when both would use the same
one.

The window SRAMs sit in a band along the spine in back-to-back pairs. One
request bus runs outward from the middle along each half of the band, one
registered stage at each pair's pin channel, and read data returns inward
through a registered select at each stage. A request therefore reaches the
outer pairs later, but requests and returned data keep their order. Writes have
priority over reads: an input beat first, then a carry write, then a loader or
carry read.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - use
   * - ``clk``
     - 714 ps (func, mbist), 10 ns (shift)
     - core, tiles, SRAMs
   * - ``pclk``
     - 10 ns
     - APB interface, asynchronous to ``clk``

Setup uncertainty is 21 ps and hold uncertainty 8 ps. Setup is signed off at SS
(0.63 V, 100 C), hold at SS and FF, with 5% derates on cells and nets and 10% on
the SRAMs, which have only a typical view.

.. list-table::
   :header-rows: 1

   * - mode
     - case analysis
     - what is timed
   * - ``func``
     - scan_en = 0, scan_mode = 0
     - normal operation
   * - ``shift``
     - scan_en = 1, scan_mode = 1
     - scan shift on ``clk`` and ``pclk`` at 100 MHz
   * - ``mbist``
     - scan_en = 0, scan_mode = 0, test select = 1
     - SRAM access from the test engine at 714 ps

The tile has ``func`` and ``shift``. In shift mode ``clk`` and ``pclk`` are
driven from one tester clock with no phase offset, and the ``pclk`` flip-flops
form their own chain segment with a lockup latch at each end, so that crossing is
timed.

Every register resets synchronously, because ASAP7 scan flip-flops have no
asynchronous reset. A register behind a closed clock gate would miss its reset,
so every clock gate is forced open while its local reset is asserted and for
four cycles after it. ``rst_n`` and ``presetn`` are synchronized in their own
domains, and ``rst_n`` must stay low for at least 40 ``clk`` cycles and three
``pclk`` cycles. Each tile receives a registered synchronous ``rst``.

Each tile gates its own clock at the root while it has no cube to decode or
load. Its always-on registers (reset, ``start``, ``ld_valid`` and the face input
registers) are clocked through an always-enabled gate of the same cell beside
the root gate, so both branches have the same insertion. ``ld_ready`` is low
while the root gate is closed and rises only after the first gated edge. The top
gates each pipeline stage at its root in the same way, and finer gates cover the
rest.

The idle power rests on these gates closing, at these times (cycles are
``clk`` edges):

* After ``rst_n`` rises, with no syndrome beat meanwhile, the ten stage root
  gates (input, load, sched, collect, coarse, frame, output, chain, record,
  test) close 7 cycles later (two synchronizer stages, the registered reset
  copy and the four-cycle hold), and every tile root gate 9 cycles later (the
  tile's registered ``rst``, its four-cycle hold and its registered enable).
  Once closed they stay closed until a syndrome beat arrives or an APB write
  needs them: a write to ``LIVE0`` or ``LIVE1`` that makes a slot live opens
  the input gate for one cycle during the access, and starting the memory test
  opens the test gate for the test. APB reads open none, since the register
  bank is clocked through the always-enabled gate.
* After the last beat of the last expected frame has been taken, with no
  syndrome beat following, every stage gate is closed within 2 cycles of the
  edge that takes that beat, counting that edge as 1, and every tile root gate
  is already closed.

``make stage-gate-check`` asserts these on the RTL, by hierarchical reference
to the gate enables, with the whole bench in the runs ``idle``, ``reset_core``
and ``single``, and is seen to fail on four copies of the RTL with a planted
fault (stage gates held open by the reset hold, tile root gates held open by
the load unit, the hold count wrapping round, the output gate held by
``corr_last``). The sign-off bench reaches the design only through its ports,
where an open gate changes no value, so it cannot see these figures.

Clock insertion is at most 650 ps and skew at most 120 ps across the
hierarchy. The insertion is shared as 280 ps from the port to a tile pin, 300 ps
inside the tile, and 70 ps of margin. The skew is shared as 50 ps inside a tile,
30 ps between tile pins and 40 ps between the top's registers and the tiles'
mean.

Scan chains
~~~~~~~~~~~

Top chain ``k`` enters at ``scan_in[k]``, passes the eight chains of tile ``k``
(``u_tile_k``) in order 0 to 7, then the top's own flip-flops, and leaves at
``scan_out[k]``. A lockup latch stands before the first tile chain, between
consecutive tile chains and after the last. It is the kit's DLLx1 cell behind
the wrapper ``rgd_lockup``, transparent while its clock is low, and it is
clocked by the ungated ``clk`` that the tiles receive. A bit launched at a
rising edge therefore passes the latch only at the next falling edge, which
gives every entry into and exit from a tile chain half a shift period of hold
margin against the skew between a tile's clock tree and the top's.

.. list-table::
   :header-rows: 1

   * - latch
     - input
     - output
   * - ``u_lockup_k_0``
     - ``scan_in[k]``
     - ``u_tile_k`` ``scan_in[0]``
   * - ``u_lockup_k_j``, j = 1 to 7
     - ``u_tile_k`` ``scan_out[j-1]``
     - ``u_tile_k`` ``scan_in[j]``
   * - ``u_lockup_k_8``
     - ``u_tile_k`` ``scan_out[7]``
     - ``scan_out[k]``

The RTL holds the latches and the connections through the tiles. A tile's
chains are stitched in its layout, so in the RTL its ``scan_out`` is 0 and so is
the top's. The layout of the top inserts the top's own flip-flops between
``u_lockup_k_8`` and ``scan_out[k]``. It ends each chain on a flip-flop that
the core reset takes to a known value and whose input logic reaches no SRAM
or tile, so that ``scan_out`` is known after a scan load and either reset
alone.

Size
----

The first synthesis at ``L`` = 8 gave 20,800 cells a tile, and the tile as
built gives about 23,000 (3,000 registers) against the estimate of 36,000. An
element of the match array needs about 40 cells and four flip-flops, because
edges, carry and leftover bits are kept per site column rather than per site.
``L`` = 8 is the largest accepted cube edge and the nearest to the estimate, so
the block is built at 8 and the planned tile size is corrected to 23,000 cells.
The top's own logic gives about 44,400 cells against the estimate of 25,000.
It holds about 12,500 registers: the 512-bit event and round registers of the
loader, the 1,024-bit edge and frame buffers of the frame stage and the output,
the level 1 map of the coarse stage, the skid buffer, the request chain and the
eight result slices of 137 flip-flops each. The planned top size is corrected
to 44,400 cells, within the ceiling of 50,000.

Floorplan
---------

The tile is near-square and sized from its synthesized cell area, scan flops
counted, at 64% starting utilization, which gives about 71 um a side. The match array is laid out as ``L`` x ``L`` site columns
of the eight t-layers, x to the east and y away from the spine edge. Face
registers sit on their edges, load and result registers on the spine edge, and
the sequencer and root gate at the middle of the spine edge. Signals route on M1
to M6, spine-edge pins on M5, east and west pins on M6. East and west pins
use one layer only, because a south tile is mirrored about x and its pins must
land on the top's tracks, which M4 and M6 cannot both do at one row offset.

The block is two rows of four tiles with 10 um channels, the north row R0 and
the south row MX, so both spine edges face the spine. The spine holds an 84 um
band of the sixteen window SRAMs in back-to-back pairs, eight west and eight
east of the middle, with the six 256x64 SRAMs and the central logic island at
the middle. Syndrome, correction and APB ports are on the north edge, and the
central channel brings their buses to the spine. The top routes M1 to M7.

Spare cells
-----------

Both levels carry spare groups, so that a fix of a few tens of gates in one
region can be made in the metal layers alone. A fix that changes every
element of the match array or every slot is still a base change. There are
two kinds of group.

.. list-table::
   :header-rows: 1

   * - group
     - cells
   * - full
     - two INVx2, NAND2x1, NOR2x1, AOI22x1, OAI22x1, XOR2x1 and BUFx2 (LVT),
       two SDFHx1 scan flip-flops and an ICGx1 clock gate (RVT, the design's
       own types), one TIELOx1
   * - gate-only
     - two INVx2, NAND2x1, NOR2x1, AOI22x1 and OAI22x1 (LVT), one TIELOx1

Every input of a group is tied low by the group's own tie cell, and every
output is left open. The spare gates are dont_touch. A full group's
flip-flops are clocked through its own clock gate, whose clock input is a
sink of the level's always-enabled branch and whose enable and test enable
are tied low. An ECO that uses a spare flip-flop connects the gate's enable,
ORed with the reset's force-open term, and changes no clock net. The spare
flip-flops and clock gates carry no dont_touch, because the clock tree
builder must connect them. They are on no scan chain and count as gated
flip-flops.

.. list-table::
   :header-rows: 1

   * - level
     - full groups
     - gate-only groups
     - cells
   * - ``rgd_tile``
     - 16, on an 18 um grid over the core, behind ``u_always_gate``
     - 64, one at each site column of the match array, at the mean place of
       its cells
     - 640
   * - ``rgd_top``
     - 41: 17 along the middle of each logic band and 3 down the middle of
       each half of the central island, about 25 um apart, behind
       ``u_clk_rst.u_gate_always``, and one on ``pclk`` at the mean place of
       ``apb_if``
     - 28, about 12 um apart on both sides of the island's full groups
     - 688

The groups are created after global placement and fixed in legal places
before detailed placement, so the logic legalizes around them. At the top no
group stands within 4 um of an SRAM pin edge or in a pin channel. The tile's
utilization of 64% is measured on its logic at the floorplan, before the
spares, which take about one point more.

Power grid and IR drop
----------------------

Power enters from alternating VDD and VSS bumps at 50 um pitch. M8 and M9 carry
the top's mesh, M7 straps reach the tiles' M6 grid and the spine's own, and M5
straps reach the SRAMs' M4 pins. The limit of 3% at 1.25 times full-load power
is 2.4% at the workload's power, shared as 1.8% for the top and 0.6% for a tile.
