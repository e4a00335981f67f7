Tile, clock tree, routing and sign-off
======================================

The tile was taken from its placement (+32.3 ps at SS on estimated wires)
through the clock tree, routing, fill and GDS, and signed off as a block.
Every layout and timing check passed at the first run, which failed only in
the function checks, on a bench run list that no longer matched the top's.
The second run passed.

Clock tree
----------

The root clock gate ``u_root_gate`` and the always-enabled gate
``u_always_gate`` are now placed side by side in the bottom row, astride the
clock pin (they had been placed 8 um east of it). The tree builder balances
the two branches: it puts one buffer ahead of the always-enabled gate, whose
branch holds 208 registers against 3,177 behind the root gate. The tree step
no longer repairs timing itself. A hook re-reads the constraints once the tree
is built, so that the port budgets count from the mean clock arrival, then
repairs setup and hold and legalizes.

With the platform's buffers (RVT) the tree had 245 to 263 ps of insertion at
SS. Routed, that layout met setup by 2.8 ps and missed hold at FF:

::

  fail hold/func/FF: -0.012467 ns (at least 0), ld_valid to u_load.row_last$_SDFFE_PP0P_/D;
    3 of 6874 endpoints miss, by 0.023 ns in all

The port paths cause this. Each has to fit between its hold budget at FF and
its setup budget at SS, and the 5% derates open a gap between the early and
late clock that grows with insertion (49 ps at SS on a 255 ps tree). A face
input needed at least 83 ps at FF and at most 240 ps at SS. At global
routing the repair had padded the load handshake inputs on nets they share
with paths that had no setup slack to give, and it took those fixes back.
SLVT clock buffers cut the insertion to about 184 ps, and the same flow then
routed with 13 ps of setup slack and 9 ps of hold slack.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - insertion, all registers (mean)
     - 177.8 to 191.8 ps (183.5)
     - 104.6 to 114.5 ps (111.6)
   * - always-enabled branch, 208 registers (mean)
     - 181.4 to 191.4 ps (187.2)
     - 107.3 to 113.2 ps (110.3)
   * - gated branch, 3,177 registers (mean)
     - 177.8 to 191.8 ps (183.2)
     - 104.6 to 114.5 ps (111.6)
   * - skew
     - 14.1 ps
     - 9.9 ps
   * - root gate enable slack
     - +304.3 ps
     - +490.5 ps

The tree has 232 buffers. Sign-off measured a mean arrival of 181.6 ps at SS,
14.1 ps of skew, 8.7 ps of skew at the port registers and 31.3 ps of clock
slew. The budget is 300 ps of insertion and 50 ps of skew.

Routing
-------

The platform reserves 25% of every layer for the detailed router. At that
reserve the first global route left one M4 edge (38.8, 65.6 um) one track
over its reduced capacity, though the tracks were free. Global routing now
reserves 22% on M2 to M6, and every global route of the stage, the
incremental ones after repair included, ends without overflow. Detailed
routing ended with no violations, and ASAP7 has no antenna rules.

After detailed routing the flow now runs a repair on the router's extraction
with 5 ps of setup and 6 ps of hold margin. On this layout it found both met
(setup +7.9 ps, hold +8.6 ps) and changed nothing. On the RVT tree it had
brought hold from -10.6 to +1.1 ps at FF.

The clock wire estimate was set to M5 (19 ohm/um against the platform's 51).
The router prices clock trunks by their layers already, and the tree and the
slacks came out the same with and without it.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - placement
     - routed, RVT tree (trial)
     - routed, SLVT tree
   * - setup WNS, SS / FF
     - +32.3 ps (estimated) / not timed
     - +2.8 ps / not read
     - +11.3 ps / +159.3 ps
   * - hold WNS, SS / FF
     - not timed
     - not read / -12.5 ps
     - +20.7 ps / +9.1 ps
   * - shift mode, setup SS / hold FF
     - not timed
     - not read / -12.5 ps
     - +4,394 ps / +9.1 ps
   * - global route overflow
     - not routed
     - 1
     - 0
   * - router violations, DRC
     - not routed
     - 0, not run
     - 0, 0
   * - cells (fill and taps aside)
     - 23,987
     - 26,891
     - 26,361
   * - cell area, utilization
     - 3,320 um2, 68%
     - 3,555 um2, 73.1%
     - 3,512 um2, 72.2%
   * - SLVT share
     - 14.7%
     - not counted
     - 20.0%
   * - clock insertion at SS, skew
     - ideal
     - 245 to 263 ps, 18.2 ps
     - 178 to 192 ps, 14.1 ps

Slacks, areas and counts are sign-off's (for the RVT trial, its slack check
alone), and the insertion ranges come from the flow's own extraction.
The tile has 21,854 cells after synthesis and a 72.1 x 72.1 um die. The
workload draws 7.03 mW at the typical corner over its measurement window
(4,858 to 11,438 ns), 2.41 mW of it in the clock network. The static drop is
0.48% against the tile's share of 0.6%, with each net fed over its 25 M6
straps. Fed instead at 350 points 5 um apart along the straps, as the top's M7
straps cross them, it is 0.49%. There are 154,182 um of signal wire and
282,281 vias. The DRC deck ran on 36 of the die's 64 windows, and its 17,063
markers lie in the 11 rules that stock blocks break too.

The flow from synthesis to GDS took 78 s on six threads, of which the tree
took 11 s, global routing 7 s and detailed routing 4 s. The first full
sign-off took 13 minutes with six jobs.

Sign-off
--------

The first full run failed these checks:

::

  FAIL  bench        13 of 14 items passed
    fail run/test=mbist,sram_fault=u_win_9.u_ram: BENCH FAIL mbist: line 673, cycle 27592:
    apb read of 044: expected 00001106 under mask ffffffff, got 00000906
  ERROR coverage     1 of 2 items passed
  ERROR mutants      0 of 1 items passed
  FAIL  gatesim      20 of 22 items passed
  ERROR record       0 of 1 items passed
    error run: runs/signoff.csv has no row for rgd_tile: run once with --record, and commit it

The bench's memory test case now plants its fault in SRAM 17
(``u_dmap_1``), while the tile's run list still named ``u_win_9``, so the
status word read 9 where the case expected 17. Coverage, mutants and gate
simulation failed on the same run, and the record check had no figures of the
tile to compare with. With the tile's run list following the top's
(``back_to_back`` added), a second full run on the same layout, with
``--record``, ended in ``SIGNOFF PASS`` (26 checks passed, record written to
``runs/signoff.csv``). It took 15 minutes, and the machine showed at most
14 GB in use whenever it was sampled during either run. Mutants met both bars, with three survivors
(``u_face_spine_out.kind`` under a stuck reset, ``u_load.wanted`` and an
inverted ``u_face_spine_in.valid``).

The functional comparison holds ``scan_en`` low and leaves ``scan_in`` and
``scan_out`` out, since the chains exist only in the layout. Shift mode is
timed, but no scan shift through the routed chains was simulated. The
tile's timing views now come from the routed database and its parasitics, one
session a corner, and its GDS is among them, but the top has not yet been
placed against these views.
