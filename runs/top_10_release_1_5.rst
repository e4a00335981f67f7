Release 1.5: the LIVE write race and the request guard
======================================================

Release 1.5 builds the top again from its RTL, on release 1.3's tile, with
ECO 2's ``ACTIVE`` register folded into the register bank (commit 548c99a)
and two faults of release 1.4 mended in it (commit 2954005). Figures come
from the release run, ``make signoff`` with ``SIGNOFF_RECORD=1`` and
``SIGNOFF_TILE=0`` in a fresh clone of commit 27f7415 with an empty build
folder (``runs/table.rst``), unless a paragraph names a probe.

A LIVE write that meets beat 0 of its slot
------------------------------------------

``reg_bank`` set a slot's state to live and raised ``slot_start`` at the
same edge. In the next cycle ``syn_in`` opened a round of that slot with
the slot live, but took the half and round index from the per-slot
counters, which ``slot_start`` cleared only at the end of that cycle. The
round was written at the earlier job's half and counted from its round
index, so a slot whose earlier job ended on a whole window decoded the
first window with round 0 from the SRAM's old contents, and one cleared
after ``k`` rounds closed its first window after 8 - ``k`` rounds. Nothing
was counted in ``DROPPED``.

The slot now reads as live only from the cycle after ``slot_start``, in
which ``syn_in`` clears its counters. A round that opens in the
``slot_start`` cycle or before is dropped whole; a later one starts the
slot's first window. ``slot_live`` and ``slot_start`` reach ``syn_in``
alone, so no other unit reads a slot as live before its state is cleared.

The bench's ``live_race`` case, run after ``directed`` in the same bench
run (``+next``), drives beat 0 of a round X 0 to 8 clk cycles after the
access phase of the LIVE write (case command ``T``), on slots whose earlier
job ended on a whole window or was cleared after 7 or 4 rounds. After X's
last beat it reads ``DROPPED`` and takes one of two blocks of the case file
(``D``, ``J``, ``O``, ``H``): dropped (``DROPPED`` + 1, no frame in a
300-cycle gap after R6, the frame of R0 to R7 after R7) or taken (the frame
of the first window X, R0 to R6 after R6). ``V`` fails unless both blocks
were taken in each sweep, so the sweep is known to cross the write.

.. list-table::
   :header-rows: 1

   * - RTL
     - offsets 0 to 2
     - offset 3
     - offsets 4 to 8
   * - before the mend (548c99a)
     - dropped
     - no count, wrong frame: the run fails
     - not reached
   * - release 1.5
     - dropped
     - dropped
     - taken

On the RTL before the mend, each sweep fails at offset 3, for example
(case A, the earlier job ended on a whole window)::

    BENCH FAIL live_race: line 478, cycle 4862: correction beat 0 of slot 31 (frame 7): expected 849520003212468fe21002000f9e011e got 83152600c20c428fe20803800819ff60; ...

Case B was shown with one sweep each in scratch case files (k = 7 at slot
4, k = 4 at slot 39), which fail the same way; those files are not kept.
The late beat's own failure ("not taken in cycle") was never seen to fire,
since no case holds ``syn_ready`` low at that moment. The access edge is
always placed clear of the clk edges, so the sweep does not vary the phase
of ``pclk`` against ``clk``.

The request guard
-----------------

``u_request_sync`` was reset with the register bank. In the first cycle
after the bank's reset it showed 0 whatever the request, so ``armed`` was
set and a request still high was accepted two cycles later. It has no reset
now, as the reset synchronizers have none, so it shows the request as it
stands. ``make reg-bank-check`` holds a CTRL write's request high across
the release of the bank's reset, rising 2 to 8 cycles before it and held 0
to 6 cycles after it, and fails if the write is acknowledged or performed;
a later write must then be performed. It passes on the RTL, fails on the
RTL before the mend (first at a lead of 2 cycles held 1 cycle), and fails
on a copy whose synchronizer is reset with the bank::

    BANK FAIL request up 2 cycles before the reset release, held 1 cycles after, cycle 59: request held across the reset release was acknowledged

A request that rose less than two cycles before the release is still in
the synchronizer and cannot be told from one that rises after it, so the
bench starts its leads at two.

Layout
------

The top was built again from its RTL with the flow unchanged; the tile is
release 1.3's (checksum 0541c22e3399, ``make release-check``). The new top's
final DEF has checksum 4263e5d3a19b, equal in the release run and in the
build that wrote ``flow/release/release_1.5.sha1``. Its outline, pins and pin
order are release 1.2's (the sign-off frozen table, 4 of 4).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3's top
     - release 1.5's top
   * - cells after synthesis
     - 45,934
     - 46,025
   * - routed cells, with 688 spare cells (``make check`` on the routed DEF)
     - 82,715
     - 83,542
   * - SLVT share of routed cells
     - 16.9%
     - 15.7%
   * - global route, gcell edges over by one track
     - 84
     - 32
   * - detailed route violations
     - 0
     - 0
   * - sign-off setup at SS, func and mbist; hold at FF
     - +26.2 ps; +7.5 ps
     - +6.9 ps (the input port path from ``syn_data[59]``, lockup latches
       left out; first recorded here as +19.1 ps, which the run's slack
       tables do not bear out); +5.1 ps
   * - flat timing, setup at SS and hold at FF
     - +13.7 ps; +8.3 ps
     - -2.9 ps; +8.4 ps
   * - clock insertion and skew at SS across the hierarchy
     - 418.7 ps; 57.2 ps
     - 458.3 ps; 62.5 ps
   * - clock insertion and skew at FF
     - 263.8 ps; 46.6 ps
     - 285.2 ps; 44.6 ps
   * - setup endpoints with 20 ps at SS
     - 31,189 of 31,190
     - 31,002 of 31,190
   * - power at TT: full load, idle, quarter load
     - 80.69 mW; 7.9%; 27.9%
     - 80.37 mW; 8.0%; 28.0%
   * - static IR drop, VDD and VSS, both levels
     - 1.35%; 1.38%
     - 1.38%; 1.72%

The overflow sits along both edges of the central channel (x 205 and
221 um, y 122 to 198 um), where release 1.3's sat east of the channel's
mouth. The sign-off run's reports (``build/signoff/rgd_top``)::

    PASS  slack        54 of 54 items passed, 1852 s
    PASS  routing      6 of 6 items passed, 3385 s
    PASS  frozen       4 of 4 items passed

Flat timing
-----------

``make flat`` fails at SS by 2.9 ps on one path, the input port
``syn_data[59]`` to ``u_syn_in.skid_data[0][59]``::

    check    WNS (ps)     TNS (ps)  violators
    setup        -2.9         -2.9          1
    hold         22.0          0.0          0

The port's budget counts from a mean clock arrival, which the constraints'
helper finds over every register that the session sees. Flat, that is the
top's and the tiles' registers, and it chose ``u_loader.previous[331]``
(469.1 ps late at SS); the sign-off run, with the tiles as macros, chose
``u_syn_in.skid_data[0][5]`` and times the same path at +6.9 ps. The data
path runs 211 ps inside the block through seven buffers from the pin to the
skid register. Every other path keeps its slack with clock reconvergence
credit. Without the credit, as lower bounds, the spine face paths from the
north row to the south row read -16.7 ps (``u_tile_5`` to ``u_tile_1``),
-2.4, -1.3 and -0.0 ps, and the tile model comparison reads the same path
at -16.8 ps by the model, so the model and flat timing still agree (largest
difference -5.3 ps at SS, +3.0 ps at FF, bounds +5 and -40 ps). The row
``flat_timing`` in ``signoff/pending`` holds the miss. No fix was tried in
this release: a setup margin on the port paths in the layout or a routed
ECO of the path would both change the layout that the sign-off ran on.

Scan load and reset
-------------------

``make scan-reset LEVEL=rgd_top`` fails after a scan load of all ones and
the core reset: ``scan_out[6]`` stays unknown::

    flops: 39542, reset by the core reset: 28974, unknown in the reference: 10568, wrong: 0
    49493.913 ns: scan_out is 1x011111
    SCAN RESET FAIL: 334 faults after a ones load and the core reset

Chain 6 now ends at ``g_chain[0].u_west_stage.return_data[84]``, a data
register without reset, which took the SRAM model's unknown read data in
the first cycles after the load and holds it. Every register with a reset
reaches its value. The random load before it passed; the make stopped
there, so the zeros load and the APB reset runs were not reached. The row
``scan_reset_rgd_top`` in ``signoff/pending`` holds it.

Probes
------

Two probes were run on the release's RTL with copies of the bench, and
are not kept. The first took one first and one later window alone on each
of the 64 slots at R = 1 and 4, with latency bounds 0 to 1000, and read the
bench's latency lines: every first window took 178 + R + 6k cycles and
every later one 185 + R + 6k, with k as the interface specification gives
it. The same reading of the ``workload``, ``quarter``, ``single`` and
``back_to_back`` runs found all 424 frames at least 5 cycles above 178 +
R + 6k and at least 39 cycles below 185 + R + 6k + 96 (n + 1). The second
printed every face message's cycle after ``start`` in ``directed`` at R =
1, 2 and 4, which gave the table in the interface specification, section
Tile ports.

Sign-off
--------

The release run, ``make signoff`` with ``SIGNOFF_RECORD=1`` and
``SIGNOFF_TILE=0`` in a fresh clone of 27f7415, took 179 min: 37 steps
passed and 4 failed (the top's sign-off, its release step, flat timing and
the top's scan load and reset). The top's sign-off ran 163.8 min with a peak
of 27.2 GiB summed over its processes, and wrote its 18 figures to
``runs/signoff.csv``::

    ERROR frozen       0 of 1 items passed, 0 s
            error run: frozen.start: there is no file build/release_1.2/rgd_top_pins.def
    OPEN  mutants      1 of 2 items passed, 9467 s
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
    SIGNOFF FAIL rgd_top (not signed off): 27 passed; failed: frozen; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

make signoff started the top's sign-off before the step that builds release
1.2's start, which the top's frozen table reads; the order is mended in
81be157. The release bars were run by hand in the same clone at the same
commit once the start existed (``signoff run signoff/rgd_top.toml --release
-j 4``), and the make's own release step was stopped as it began, so that
two top-level sign-off runs did not share the machine's memory:

When this record was written the run had passed 26 checks, frozen 4 of 4
and bench 16 of 16 among them, and failed the mutant check on the same
draw (168 min in); its DRC check had not ended::

    PASS  frozen       4 of 4 items passed, 304 s
    FAIL  mutants      1 of 2 items passed, 10092 s
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 1 set aside)

The mutant draw is new, since the RTL changed. Its survivors 13, 16, 23
and 27 are release 1.3's 13, 15, 23 and 26; 31 sets tile 7's
``ld_valid_seen`` to 1 in reset, which only holds the root gate open while
the reset already does; and 6 holds a term of one line pairing run in tile
4 at 1, which no case reaches. The proofs still run under ``prlimit
--cpu=20``. The tile was not signed off again: its layout equals release
1.3's (checksum 0541c22e3399), which release 1.4's run signed off.

Every own script passed but the two above: the layout checks and their
fault, the reset checks on the RTL, netlists and routed netlists with their
faults, the register bank check, the gate checks, scan shift at both
levels, the tile's scan load and reset, equivalence of both routed
netlists, the clock tree report, power, IR of both levels, the tile model
comparison, the endpoint counts, release 1.2's starts and the port places
check.
