ECO 2: the ACTIVE register, release 1.4
=======================================

ECO 2 adds the read-only register ``ACTIVE`` (0x00C, bit 0 = ``any_active``)
in the metal layers of release 1.3's routed top. The RTL change is
``eco/rtl.patch``, applied with the bench, model and case generator patches
to a copy in ``build/rgd_top_eco2/src``; release 1.3's sources are not
edited. The ECO runs in three router sessions (``eco/eco_2.tcl``,
``eco/eco_2_route.tcl``, ``eco/eco_2_splice.tcl``) on the top that make
rebuilds and holds to release 1.3's checksums, as the level
``rgd_top_eco2`` (flow variant ``eco2``). Figures come from the release run
named in ``runs/table.rst`` unless a paragraph names a trial.

Logic
-----

The plan expected the netlist to hold no single-address decode, and about
15 spare gates. A first trial built the whole decode of word address 3 from
the ten ``access_addr`` flops: 15 gates over five groups, up to 32 um from
their anchors. Its wires made every stage 105 to 130 ps at SS, and setup
failed by 116.3 ps at ``response_rdata[0]`` and by 16.6 ps at
``response_error`` (``make eco-paths``). The script now reads the cells'
Liberty functions and computes, for every net up to four cells from the
address flops, its value for each of the 1,024 addresses. The read mux
shares partial decodes, and the AND of two of them is exactly word
address 3: ``_023532_`` (``access_addr[1:0]`` = 3 and ``[9:8]`` = 0, an
AND4x2) and ``_041549_`` (``access_addr[7:2]`` = 0, an AND3x1). The same
search through buffers and inverters finds ``access_write`` (``_041318_``)
and the bank's reset (``_023497_``) in true polarity.

Two changes keep the released paths short. ``response_error``'s D gate is
an OA211 whose C input is the bank's reset (low in reset); the exemption
(no error for a read of 0x00C) is joined to that input, so the gate's
critical inputs are not touched. ``response_rdata[0]``'s old D is 0 whenever
``access_addr`` is 3, since no register reads there, so its OR with the read
term is an XOR, one gate on the old path.

.. list-table::
   :header-rows: 1

   * - function
     - spare gate
     - cell, use
     - place (um)
   * - ``word_3_n`` = NAND(``_023532_``, ``_041549_``)
     - ``spare_full_26_nand_0``
     - NAND2x1
     - 237.9, 193.5
   * - ``active_read`` = NOR(``word_3_n``, write)
     - ``spare_full_26_nor_0``
     - NOR2x1
     - 238.2, 193.5
   * - ``error_reset`` = NOR(reset, ``active_read``), to the OA211's C
     - ``spare_gate_26_nor_0``
     - NOR2x1
     - 233.2, 175.4
   * - ``read_set_n`` = NAND(reset_n, ``active_read``)
     - ``spare_full_26_oai_0``
     - OAI22x1, pins paired
     - 239.2, 193.5
   * - ``read_term`` = NOR(``read_set_n``, ``any_active`` QN)
     - ``spare_full_26_aoi_0``
     - AOI22x1, pins paired
     - 238.6, 193.5
   * - ``read_next`` = XOR(old D, ``read_term``), to ``response_rdata[0]``/D
     - ``spare_full_26_xor_0``
     - XOR2x1
     - 239.8, 193.5

The gates are chosen by the sum of their estimated wires: each function
goes first to the free gate nearest its anchor (the decode's drivers, the
error gate, or the read term's flops), then swaps and moves are kept while
they shorten the sum, with the wire to a tapped net counted twice. The
script writes the six cells and every pin's net to
``build/rgd_top_eco2/results/spares_used.txt``.

Nets and layers
---------------

The script lists the layers of every net it taps or cuts before the edit
(``build/rgd_top_eco2/results/eco_nets.txt``):

.. list-table::
   :header-rows: 1

   * - net
     - use
     - layers before
   * - ``_023532_``, ``_041549_``
     - tapped (decode)
     - M1 to M5, V1 to V4; M1 to M3, V1, V2
   * - ``_041318_``, ``_023497_``, ``_003526_``, ``_003530_``
     - tapped (write, reset, reset_n, ``any_active`` QN)
     - M1 to M3 (``_023497_`` to M4), V1 to V3
   * - ``_041578_``
     - cut at ``response_rdata[0]``/D and tapped by the XOR
     - M1 to M6, V1 to V5
   * - ``net10109``
     - cut at the OA211's C
     - M1 to M5, V1 to V4
   * - ``spare_full_26_lo``, ``spare_gate_26_lo``
     - tie nets, routed again whole
     - M1 to M3, V1, V2

A cut removes the wire from the pin outward as long as it lies on M1 to
M4, touches no other pin, keeps the rest of the net in one piece, and does
not leave a via to M5 without the wire that lands on it. Both cut nets keep
their M5 and M6 wires, which now end in a stub at the last V4 via. A tapped
net keeps its wire: in the routing session its wire is held as its own
special wiring, its old pins are taken off, and a pin is placed on the
nearest of its segments on M2 to M4 (without the last 72 nm at each end),
so the router adds a branch from there to the new loads. Every other net is
held as special wiring. The router works on M2 to M4 only. The two tie nets
run over their groups' pins on M2 and shut in the inputs that the ECO
takes, so they are routed again whole; they lie on M1 to M3.

The router's count of violations decides the route. The held wire of a
branch net still lands on its old pins, which the session took off the
net; the router reads those as shorts and small areas at the old pins, and
the session leaves out exactly those (46) and fails on any other. The
spliced top is checked again with the router's DRC, with every net joined,
within 2 um of all changed nets: no violation.

The scratch session held 87,312 nets and routed 15: the six new nets, the
two tie nets, and seven branches. It added 625 paths (194 um of wire: 7 um
on M2, 120 um on M3, 66 um on M4, and 309 vias, none above V3), in about
10 s of detailed routing. Across the whole ECO the three sessions take
about 20 s, and the final report, parasitics and GDS a minute more.

.. image:: ../doc/images/rgd_top_eco2_window.png
   :width: 60%

The picture shows the window with the wiring of the changed nets alone
(``make eco-image``).

Frozen table and goals
----------------------

The sign-off configuration ``signoff/rgd_top_eco2.toml`` holds the ECO's
DEF to release 1.3's routed top: ports, pins, pin order, outline, clock tree
and base layers, with every layer from V4 to M9 held. Its goals hold the
cells added, removed, resized and moved at zero and the nets rerouted at
16, the trial's count.

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - ECO 2
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted
     - at most 16
     - 16 (6 new, 7 tapped, 1 more cut, 2 tie nets)
   * - frozen items, V4 to M9 held
     - all unchanged
     - 16 of 16, 0 changes each
   * - masks changed
     -
     - M1 (via landing pads), V1, M2, V2, M3, V3, M4

The layout abstract written from the ECO's database equals release 1.3's
byte for byte (``make eco-views``).

Timing
------

The worst paths into the two flops whose D logic changed, from ``make
eco-paths`` on release 1.3's top and the ECO's, at SS for setup and FF for
hold. In shift mode the scan enable selects SI, so no D pin is timed.

.. list-table::
   :header-rows: 1

   * - endpoint, mode
     - setup at SS, before and after
     - hold at FF, before and after
   * - ``response_error``, func and mbist
     - +52.9 ps, +52.0 ps
     - +59.2 ps, +59.2 ps
   * - ``response_rdata[0]``, func and mbist
     - +162.3 ps, +65.6 ps
     - +67.2 ps, +67.4 ps

The worst setup path into ``response_rdata[0]`` after the ECO is the old
read-mux path from ``access_addr[7]`` through the tapped ``_041549_`` and
the XOR. The first trial, with the decode built from the flops, had
-116.3 ps there and -16.6 ps at ``response_error``.

Sign-off timing of the whole top, from the ECO's sign-off run: setup
+26.3 ps at SS in func and mbist (0 ps in shift at the scan entry lockup
latches, which borrow, as in release 1.3), hold +7.5 ps at FF, as release
1.3's +26.2 and +7.5 ps. All 31,190 setup endpoints at SS in func mode keep
20 ps, the worst 22.0 ps at a clock gate enable (``make eco-endpoint-slack``;
release 1.3: 31,189). Flat timing with the eight routed tiles: setup
+13.7 ps at SS, hold +8.3 ps at FF, as release 1.3. Every face path between
tiles keeps at least +5.8 ps of setup at SS (``u_tile_0`` south to
``u_tile_4``) and +119.3 ps of hold at FF, read with clock reconvergence
credit off, so that each figure is a lower bound of the paths through its
bit. Release 1.3's record gave +28.5 and +131.0 ps for the same layout:
those were the timer's pin slacks with the credit on, which can carry the
credit of another launch. At ``u_tile_3``'s ``res_data[24]`` the pins read
285.6 ps while every path through them has 242.95 ps with its own credit of
12.5 ps, and 230.5 ps without it; with the credit off, pin and path slack
agree. Those two figures of release 1.3 are therefore withdrawn, not only
superseded.

Failure branches
----------------

``make eco-fault-base`` runs the ECO's build with a record that holds the
checksum of a copy of the top's DEF with one line added, and passes only
when the build stops at ``build/rgd_top/results/6_final.def: FAILED``.
``make eco-fault-query`` runs the first session with the bank named
``u_no_bank`` and with a spare pattern that matches nothing, and passes
only when each stops with its own message (``no register
u_no_bank.access_addr[0] in the released top``, ``0 spare gates match
no_spare_*, 6 needed``). Both passed in the release run.

Own checks on the ECO's database
--------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make eco-equivalence``
     - routed netlist equivalent to the patched RTL's synthesis
   * - ``make eco-bench``, ``make eco-bench-base``
     - 12 of 12 runs pass on the patched RTL; on release 1.3's RTL every run
       stops at an ``ACTIVE`` read answered with PSLVERR
   * - ``make eco-layout-check``
     - 6 used cells of 2 groups as listed, 22 pins each on its listed net;
       unused spares tied and open; 41 full and 28 gate-only groups; at
       most 82.6 um to an unused spare gate and 83.0 um to an unused spare
       flop; 46 unused spare gates within 30 um of ``u_reg_bank``'s
       centroid (14 inv, 6 nand, 5 nor, 6 aoi, 6 oai, 4 xor, 5 buf, in 7
       groups) and 10 unused spare flops
   * - ``make eco-layout-check-fault``
     - fails, naming the spare pin, on a DEF copy and on a list copy with
       one used pin on another net
   * - ``make eco-xcheck-routed``, ``eco-xcheck-routed-fault``
     - four-state reset check passes on the routed netlist and fails on a
       copy with one reset removed
   * - ``make eco-scan-sim``
     - 8 chains of 4,942 to 4,944 bits, 10,024 shifts, no mismatch
   * - ``make eco-scan-reset``, ``eco-scan-reset-fault``
     - pass; the faulty copy fails
   * - ``make eco-clock-tree``
     - SS 418.7 ps insertion and 57.2 ps skew; FF 263.8 ps and 46.6 ps
   * - ``make eco-power``
     - idle 7.9% and quarter load 27.9% of 80.69 mW
   * - ``make eco-ir-total``
     - VDD 1.35%, VSS 1.38% at 1.25 times full load
   * - ``make eco-model-compare``
     - passes: over 3,880 tile pins at SS the model reads at most 0.3 ps
       more and 5.3 ps less setup slack than flat timing, over 3,944 at FF
       at most 3.0 ps more and 0.8 ps less hold slack (bounds +5 and
       -40 ps); both views read with clock reconvergence credit off

Sign-off runs
-------------

A trial of the ECO's whole sign-off on the same layout, before the release
run, passed 28 checks (DRC, LVS, frozen, equiv, rtl, gatesim, bench,
slack 54 of 54 among them) and failed on the mutant check (25 of 30 against
85%) and on the record, which had no row for the new configuration; it took
83 min with a peak of 22.7 GiB summed over its processes.

The release run is ``make signoff`` with ``SIGNOFF_RECORD=1`` in a fresh
clone of 655b826 with an empty build folder and no other heavy run, each
step run once: 226 min, 45 steps passed, 0 listed misses, 1 failed. Peak
memory is summed over each step's processes, sampled every 2 s.

.. list-table::
   :header-rows: 1

   * - sign-off run
     - verdict
     - time
     - peak memory
   * - ``rgd_top_eco2``, whole
     - SIGNOFF OPEN, 28 passed, open: mutants; record written, equal to
       the committed rows
     - 116.4 min
     - 22.2 GiB
   * - ``rgd_top_eco2``, ``--release``
     - SIGNOFF FAIL, 29 passed, failed: mutants
     - 96.7 min
     - 21.0 GiB
   * - ``rgd_tile``, whole
     - SIGNOFF PASS, 28 passed; record written, equal
     - 23.7 min
     - 8.6 GiB
   * - ``rgd_tile``, ``--release``
     - SIGNOFF PASS, 29 passed (record 19 of 19)
     - 186.7 min, beside the others
     - 6.6 GiB

The ECO's release bars start only when its whole run has ended, so no two
top-level runs overlapped; the tile's runs and the own scripts ran beside
them, with flat timing (8.9 min, 11.5 GiB), the clock tree (8.0 min,
11.7 GiB), power (30.9 min, 5.3 GiB), IR (8.9 min, 4.1 GiB) and the model
comparison (18.2 min, 5.9 GiB) the heaviest. The mutant check gave the same
25 of 30 and the same survivors on the ECO's draw as before.

An earlier release run at 64bf2fb (204 min) gave the same sign-off
verdicts; its ECO layout check and that check's fault failed for a missing
floorplan DEF of release 1.3's top, which make now builds first (327b685,
5c14e7e), and its model comparison failed at SS at one pin on the
timer's pin slack, mended in 4fd2f06.

What failed or stayed unchecked
-------------------------------

- The mutant check's survivors are release 1.3's five, whose proofs still
  run under the tool's fixed CPU limit (``signoff/pending``).
- The read term rests on partial decodes that the released netlist happens
  to share; the script fails on a netlist without them rather than build
  the full decode, whose timing failed in the first trial.
- Dynamic IR drop, electromigration and crosstalk were not analysed. The
  ECO's stub wires left on the two cut nets (on M4 to M6, at most 9 um) are
  in the parasitics and the timing above, and in no antenna check, since the
  kit has no antenna rules.
