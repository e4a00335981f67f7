Tomball-RGD interface
=====================

The block has a syndrome input stream, a correction output stream, an APB
configuration port, scan ports, and two clocks with their resets. All top ports
are on the north edge. The decoding that joins input to output is specified in
the plan document. This document describes release 1.5, which has the
registers of release 1.4 and mends two of its faults (integration notes,
Release 1.5). Release 1.4 differs from release 1.3
only in the read-only register ``ACTIVE``. Release 1.3 has the function of
release 1.2, which differs from release 1.1 only in the write to
``CUBE_LAT``.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.4 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, low for at least 40 ``clk`` and 3 ``pclk`` cycles
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, low for at least 3 ``pclk`` cycles
   * - ``syn_valid``
     - in
     - 1
     - clk
     - a syndrome beat is presented
   * - ``syn_ready``
     - out
     - 1
     - clk
     - the beat is taken in this cycle if ``syn_valid`` is high
   * - ``syn_data``
     - in
     - 128
     - clk
     - beat ``b`` of a round: checks ``128b`` to ``128b+127``
   * - ``syn_slot``
     - in
     - 6
     - clk
     - slot of the round, read at beat 0
   * - ``syn_last``
     - in
     - 1
     - clk
     - last beat of a round
   * - ``corr_valid``
     - out
     - 1
     - clk
     - a correction beat is presented
   * - ``corr_ready``
     - in
     - 1
     - clk
     - the beat is taken in this cycle if ``corr_valid`` is high
   * - ``corr_data``
     - out
     - 128
     - clk
     - beat ``k`` of a frame: frame bits ``128k`` to ``128k+127``
   * - ``corr_slot``
     - out
     - 6
     - clk
     - slot of the frame, the same on all eight beats
   * - ``corr_last``
     - out
     - 1
     - clk
     - beat 7 of a frame
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - ends the access
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - the access failed and, except in one case under Resets, had no effect,
       valid with ``apb_pready``
   * - ``scan_en``
     - in
     - 1
     - clk
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode: resets come straight from the ports and clock gates open
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - clk
     - scan chains, chain ``k`` through the eight chains of tile ``k``

Both streams transfer a beat in each cycle in which valid and ready are high.
Once valid is high it stays high, with data, slot and last unchanged, until the
beat is taken. Ready may fall and rise in any cycle.

Every syndrome round is four beats, ``syn_last`` on the fourth. A frame is sent
after each decoded window as eight beats, the updated frame of the window's
slot. Frames of one slot leave in the order of their windows, and all frames
leave in the order in which their windows were completed.

APB accesses follow the AMBA APB protocol with wait states. Every register is
in the core domain, so each access waits for a handshake into the core and
back, about eight ``pclk`` cycles.

Frame latency
~~~~~~~~~~~~~

The frame latency of a window is the number of ``clk`` cycles from the edge
that takes its last syndrome beat (``syn_last`` of round 7) to the edge that
takes the first beat of the correction frame that it updates. ``R`` is the
radius in ``CTRL``.

.. list-table::
   :header-rows: 1

   * - case
     - frame latency, cycles
   * - a window alone in the pipeline, the first of its slot after the slot
       was made live
     - exactly 178 + ``R`` + 6 ``k``
   * - a window alone in the pipeline, any later window of its slot
     - exactly 185 + ``R`` + 6 ``k``
   * - any window, with ``corr_ready`` high and the syndrome stream at or
       below its rated rate (one round every 12 cycles on average, from at
       least three slots in turn)
     - at least 175 + ``R`` + 6 ``k``, at most 185 + ``R`` + 6 ``k`` + 96
       (``n`` + 1), where ``n`` is the number of frames of earlier windows
       that have not been taken in whole when this window's last beat is
       taken

``k`` depends on the slot: 0 for slots 24 to 39, 1 for slots 16 to 23 and
40 to 47, 2 for slots 8 to 15 and 48 to 55, and 3 for slots 0 to 7 and 56
to 63. It counts the window SRAM pairs between the slot's pair and the
middle of the band, whose reads return later (plan, Memories).

An idle tile closes its root clock gate. When the loader offers the first
beat of a tile load, the tile registers the offer, opens its gate and then
raises ``ld_ready``, and takes the beat 3 cycles later than an awake tile
would; the alone figures contain these 3 cycles. A window whose tile load
starts while the tiles still run the cube ahead of it finds them awake, and
if its load still ends after that cube, its frame can leave up to 3 cycles
sooner than alone. Every window thus takes at least 175 + ``R`` + 6 ``k``
cycles (a later window of its slot at least 182 + ``R`` + 6 ``k``). A
window at the rated rate can meet the same case, so the table's third row
has the same floor. Over all slots the latency is at least 175 + ``R``
and, under load, at most 203 + ``R`` + 96 (``n`` + 1).

"Alone" means that every earlier frame has been taken, no syndrome beat
arrives until the first beat of this frame, and ``corr_ready`` is high. The
exact figures do not depend on the window's defects: the tiles, the coarse
stage and the frame stage run fixed schedules, and only the radius sets the
number of growth steps. At ``L`` = 8 the latency is made of the loader's 36
reads and the tile load (one beat a round), the tile cube (halo, ``R`` growth
steps, walls, coarse-graining, result words), collect, the coarse stage (eight
reads of the window record's leftover words, then levels 1 to 3), the frame
stage and the output register. A first window's frame starts from zero, so the
frame stage reads no old frame words, and its first beat leaves 7 cycles
sooner.

Under load a window waits for the windows ahead of it, since every stage
takes one window at a time in order, and each stage's interval is at most 96
cycles at the rated rate. A slot's next window is loaded only after the
carry of its previous window has been written, so one slot alone is taken at
about one round in 20 cycles and two slots in turn at about one in 12.3. Above the rated rate (a source that never idles)
and while ``corr_ready`` holds frames back, the latency has no bound of its
own: it grows with the queue of complete windows, at most 64.

The coarse stage reads each of the eight leftover words of a window's record
once per window, at most one read a cycle, and the frame
stage reads each of the 16 frame words of the slot once per window (none for a
first window). The power tables (``make power``) take each SRAM's chip-select
duty from gate-level runs of the bench, so their SRAM estimates rest on these
counts.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ``ID``
     - RO
     - 0x52470000 + ``L``
     - block identifier and cube edge
   * - 0x004
     - ``CTRL``
     - RW
     - ``L``/2
     - bits 2:0 radius R, 1 to ``L``/2; bits 31:3 are ignored and read 0
   * - 0x008
     - ``STATUS``
     - RO
     - 1
     - bit 0 pipeline empty, bit 1 test running. Bit 0 reads 0 while a
       round whose slot was live at its beat 0 is being received, or while
       any complete window or frame is in the block, and 1 when the block
       holds only partial windows or a round of a slot that was not live at
       its beat 0
   * - 0x00C
     - ``ACTIVE``
     - RO
     - 0
     - bit 0 some slot live or draining
   * - 0x010
     - ``LIVE0``
     - RW
     - 0
     - live bits of slots 0 to 31
   * - 0x014
     - ``LIVE1``
     - RW
     - 0
     - live bits of slots 32 to 63
   * - 0x020 to 0x02C
     - ``STATE0`` to ``STATE3``
     - RO
     - 0
     - slot ``16k+i`` at bits ``2i+1:2i`` of ``STATEk``: 0 idle, 1 live,
       2 draining
   * - 0x030
     - ``DROPPED``
     - RO
     - 0
     - rounds dropped because the slot was not live at beat 0 or no longer live
       at the last beat
   * - 0x034
     - ``MALFORMED``
     - RO
     - 0
     - malformed rounds, whatever the slot's state (a malformed round is not
       counted in ``DROPPED``)
   * - 0x038
     - ``WINDOWS``
     - RO
     - 0
     - frames sent
   * - 0x03C
     - ``CUBE_LAT``
     - read, write clears
     - 0
     - bits 7:0 the longest tile cube since reset or since the last write, in
       cycles from ``start`` to the cycle in which the top takes the last
       result word from its result slice
   * - 0x040
     - ``TEST_CTRL``
     - WO
     -
     - writing 1 to bit 0 starts the memory test; reads as 0
   * - 0x044
     - ``TEST_STATUS``
     - RO
     - 0
     - bit 0 running, bit 1 done, bit 2 fail, bits 12:8 first failing SRAM

Counters are 32 bits and wrap. SRAMs are numbered ``u_win[0..15]`` as 0 to 15,
``u_dmap[0..1]`` as 16 and 17, and ``u_frame[0..3]`` as 18 to 21.

An access ends with ``apb_pslverr`` high and has no effect in these cases:

- the address is not in the table, or the access writes a read-only register;
- a write to ``CTRL`` with R outside 1 to ``L``/2, or while any slot is not
  idle;
- a write to ``LIVE0`` or ``LIVE1`` that sets a bit whose slot is draining,
  or that sets any bit while the memory test runs;
- a write of 1 to ``TEST_CTRL`` bit 0 while the test runs, any slot is not idle
  or the pipeline is not empty;
- the access overlaps a core reset.

A write sets a bit when it writes 1 for a slot that is not live. A 1 written
for a live slot keeps it live and is accepted. A write that clears a live bit
is always accepted and makes that slot draining.

A write to ``CUBE_LAT``, with any data, sets it to 0 in the core cycle in which
the core performs the access, and ends without PSLVERR. Release 1.1 answers a
write to ``CUBE_LAT`` with PSLVERR and leaves the register unchanged.

``ACTIVE`` bit 0 is 1 while some slot is live or draining. It is the term that
the ``CTRL`` and ``TEST_CTRL`` checks use, and it follows the slot states one
``clk`` cycle later. A read returns it as it stands in the core cycle in which
the core performs the read. Bits 31:1 read 0. A read of 0 tells that a
``CTRL`` write will be accepted; a memory test start also needs ``STATUS``
bit 0 to read 1.

Release 1.3 and earlier releases answer every access to 0x00C with PSLVERR, so
a driver tells release 1.4 and later releases from them by reading
``ACTIVE``. ``ID``, ``STATUS``
and every other register keep the addresses and values of release 1.3, and
``ID`` does not change with the release.

Memory test
~~~~~~~~~~~

The test runs March C- on one SRAM at a time, 0 to 21, about 2,560 cycles
each: write 0 up, read 0 and write 1 up, read 1 and write 0 up, read 0 and
write 1 down, read 1 and write 0 down, read 0. A word reads 0 as all zeros and 1
as all ones. The test stops at the first failing SRAM and records it. While
it runs, the streams take and send nothing. After it, the contents of every
SRAM are undefined and every slot is idle, so slots must be made live again.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - APB write and a core update of the same register
     - cannot meet, except at ``CUBE_LAT``: every other writable field is
       written only by APB, and ``STATE``, ``ACTIVE``, the counters and
       ``TEST_STATUS`` only by the core
   * - ``CUBE_LAT`` write and the last result word of a cube, in the cycle in
       which the core performs the write
     - the cube is kept, and the register then holds that cube's latency
   * - ``CUBE_LAT`` write and a core reset
     - the write is not performed and ends with PSLVERR, as every access that
       overlaps a core reset, and the register is 0 after the reset
   * - ``ACTIVE`` read and the last window of the last draining slot leaving
     - a read that the core performs in the first cycle in which ``STATE``
       shows the slot idle returns 1, and one performed a cycle later
       returns 0
   * - ``ACTIVE`` read and a ``LIVE0`` or ``LIVE1`` write that sets a live bit
     - cannot meet, since the core performs one access at a time. The first
       read after the write returns 1
   * - ``ACTIVE`` read followed by a ``CTRL`` write or a test start
     - after a read of 0 a ``CTRL`` write is accepted, because only a live
       write makes a slot live again. A test start also needs ``STATUS`` bit
       0 to read 1, since a draining slot's last frame can still be held at
       the output. After a read of 1 either can be accepted, since a draining
       slot can become idle in between
   * - APB access and an APB reset
     - the access is reopened after the reset and can be performed twice, see
       Resets
   * - input beat and loader read of one window SRAM
     - the write goes first and the read waits a cycle; the stall rules keep
       them on different words of one half
   * - collect and coarse or frame on one dmap SRAM
     - collect waits
   * - frame clear and a queued window
     - cannot meet: a slot is made live only from idle, when none of its
       windows is queued; its first window is applied to a zero frame
   * - test start and traffic
     - the start ends with PSLVERR and traffic goes on undisturbed
   * - test start and a round of a slot that is not live
     - the start is accepted. The round's remaining beats are taken after the
       test, and the round is counted in ``DROPPED``
   * - live bit set during the test
     - the write ends with PSLVERR
   * - live bit set and beat 0 of a round of that slot, in the cycle in which
       the core performs the write
     - the round is either dropped whole and counted in ``DROPPED``, or taken
       whole as round 0 of the slot's first window; which one is free, since
       software does not see the cycle in which the core performs the write
   * - live bit cleared in the middle of a round
     - the round is discarded at its last beat and counted in ``DROPPED``. The
       slot becomes idle once that beat has arrived and its last frame is
       presented at the output, where ``corr_ready`` can still hold it.
       ``STATUS`` bit 0 stays 0 until the frame has been taken
   * - first beat after a core reset
     - accepted once ``syn_ready`` rises, as beat 0 of a round
   * - first APB access after either reset
     - see below

Resets
------

A core reset alone (``rst_n`` low) clears the core and the tiles. Every slot
becomes idle, queued windows and partial frames are lost, the registers return
to their reset values, and ``ACTIVE`` reads 0. The reset reaches the logic
through its synchronizer, so ``syn_ready`` and ``corr_valid`` fall within four ``clk`` cycles after
``rst_n`` falls, and stay low until the reset has been released through the
synchronizer. A beat taken in those four cycles is lost with the rest. An APB access that overlaps a
core reset ends with PSLVERR and has no effect, but for the edge case in the
next paragraph. An access that starts in the
first four ``pclk`` cycles after ``rst_n`` rises either ends with PSLVERR and
has no effect, or completes normally. Later accesses complete normally. An
access that an APB reset holds or reopens counts, for the core reset, as
starting when ``presetn`` rises.

The core reset reaches the APB side through its synchronizers, so an access
that the core has already performed can end without PSLVERR when its answer
comes up to three ``pclk`` cycles after ``rst_n`` falls. The reset then
undoes the access's effect, and a read returns the value from before the
reset.

An APB reset alone (``presetn`` low) clears only the APB interface and its side
of the handshake into the core. ``apb_pready`` is low while it is in reset, so an
access started then waits and completes once the reset has been released. The
core and the streams are not affected.

An access in flight when ``presetn`` falls is reopened by the interface after
its reset and performed by the core then. If the core had already performed it,
it is performed twice, and the access ends with the answer of the second. A
write to ``CTRL``, ``LIVE0`` or ``LIVE1`` has the same effect performed once or
twice. A read has no effect, so a read of ``ACTIVE`` performed twice returns
the value of the second, and a write to ``ACTIVE`` is refused both times. A
write to ``CUBE_LAT`` performed twice clears the register twice. Both clears
fall inside the access, so every cube that ends after the access has
ended is still counted, and nothing is lost.

A write of 1 to ``TEST_CTRL`` that the core has performed when ``presetn``
falls starts the memory test. The reopened write then finds the test running
and ends with PSLVERR, although the test started. This is the one case in which
PSLVERR does not mean that the access had no effect. A start sets bit 0 of
``TEST_STATUS`` and clears bits 1 and 2, and the test runs far longer than an
APB access, so a ``TEST_STATUS`` read right after the PSLVERR shows bit 0 set if
the test started.

No port accepts a transfer while the logic behind it is in reset.

Tile ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - spine
     - clock
   * - ``rst``
     - in
     - 1
     - spine
     - synchronous reset, active high
   * - ``pos_row``
     - in
     - 1
     - spine
     - 1 in the north row, 0 in the south row
   * - ``pos_col``
     - in
     - 2
     - spine
     - column 0 (west) to 3
   * - ``radius``
     - in
     - 3
     - spine
     - radius bound R, taken at ``start``
   * - ``ld_valid``, ``ld_ready``
     - in, out
     - 1
     - spine
     - load handshake
   * - ``ld_data``
     - in
     - 64
     - spine
     - detection events of one round, site ``(x, y)`` at bit ``y*L + x``
   * - ``ld_last``
     - in
     - 1
     - spine
     - round 7 of the cube
   * - ``start``
     - in
     - 1
     - spine
     - one-cycle pulse: decode the loaded cube
   * - ``done``
     - out
     - 1
     - spine
     - high while no cube is being decoded
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1
     - spine
     - result handshake
   * - ``res_data``
     - out
     - 64
     - spine
     - result word
   * - ``res_index``
     - out
     - 3
     - spine
     - result word index, 0 to 4
   * - ``face_e_o_valid``, ``face_e_o_kind``, ``face_e_o_data``
     - out
     - 1, 2, 64
     - east
     - face message to the east neighbour
   * - ``face_e_i_valid``, ``face_e_i_kind``, ``face_e_i_data``
     - in
     - 1, 2, 64
     - east
     - face message from the east neighbour
   * - ``face_w_o_*``, ``face_w_i_*``
     - out, in
     - 1, 2, 64
     - west
     - the same toward the west neighbour
   * - ``face_s_o_*``, ``face_s_i_*``
     - out, in
     - 1, 2, 64
     - spine
     - the same toward the tile across the spine
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 8, 8
     - spine
     - scan, as at the top

Every tile port is registered inside the tile. A load is eight beats, t = 0 to
7, with ``ld_last`` on the eighth, into the back buffer. ``ld_ready`` is low
while the back buffer holds a cube that has not been started, while the tile's
root clock gate is closed, and during reset. The top pulses ``start`` in the
same cycle at all eight tiles, and only when every ``done`` is high and every
back buffer is full. ``done`` falls in the cycle after ``start`` and rises again
after result word 4 has been taken. Result words leave in index order.

A face message is one cycle of valid with its kind and data. The receiver takes
every message into an always-on register, so there is no ready. Kinds are 0
halo, 1 unmatched mask and 2 consumed mask. On the east and west faces bit
``t*L + y`` is site (y, t) of the layer, and on the spine face bit ``t*L + x``.
In every cube each face carries one halo each way, then an unmatched mask from
the west or south tile and a consumed mask back from the east or north tile. A
message leaves the sender's output register, crosses the channel into the
receiver's input register in the next cycle, and is used one cycle later.
Each phase of the cube waits until the message that it expects from each
neighbour has arrived. When the eight tiles start together, each message
leaves the sender's output register this many cycles after the cycle in
which ``start`` is high:

.. list-table::
   :header-rows: 1

   * - message
     - face
     - cycle
   * - halo
     - every face, both ways
     - 2
   * - unmatched mask
     - east, toward the east neighbour
     - 5 + ``R``
   * - consumed mask
     - west, back toward the west neighbour
     - 7 + ``R``
   * - unmatched mask, south row
     - spine
     - 10 + ``R`` (8 + ``R`` in column 3)
   * - consumed mask, north row
     - spine
     - 12 + ``R`` (10 + ``R`` in column 3)
