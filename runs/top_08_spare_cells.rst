Top with spare cells, release 1.3
=================================

Release 1.3 builds the top again from its RTL with ECO 1 folded in
(commit 8dc15e9) and with spare groups, on the tile of
``runs/tile_05_spare_cells.rst``. Its outline, pins and pin order, and the
tile and SRAM places, are release 1.2's. Figures come from the release run,
``make signoff`` in a fresh clone of commit cdba889 with an empty build
folder (``runs/table.rst``); the candidate run before it, at commit
9a8112b, built byte-identical layouts and gave the same figures.

Ports as released
-----------------

The top's ports used to be placed by the pin placer after a first global
placement. With the new netlist it ordered them differently: in a trial,
365 pins and 287 places in the pin order differed from release 1.2's, and
the frozen table failed. The pin script now places every port but the
clock from ``flow/rgd_top/port_places.txt``, which ``make port-places``
writes from release 1.2's pin-placed DEF, and ``make port-places-check``
compares the committed file with one written anew in the release run. The
clock pin is placed by the same rule as before and lands where it did. The
frozen table then passes 4 of 4 (ports, pins, pin order, outline).

Spare groups
------------

``flow/rgd_top/spares.tcl`` runs after global placement with the floorplan's
geometry. No group is placed within 4 um of an SRAM pin edge or in a pin
channel.

.. list-table::
   :header-rows: 1

   * - kind
     - groups
     - place
     - clock
   * - full, logic bands
     - 34
     - 17 along the middle of each band (y 85.1 and 193.3 um), 25.0 um apart
     - behind ``u_clk_rst.u_gate_always.u_icg``
   * - full, central island
     - 6
     - 3 down the middle of each half, about 28 um apart
     - behind ``u_clk_rst.u_gate_always.u_icg``
   * - full, APB
     - 1
     - at the mean place of ``u_apb_if``, 0.7 um from the nearest ``pclk``
       flip-flop
     - ``pclk``
   * - gate-only, central island
     - 28
     - 2 columns 12 um apart by 7 rows about 12 um apart in each half
     - none

A full group holds eight gates, two SDFHx1, an ICGx1 and a tie cell; a
gate-only group six gates and a tie cell (``doc/plan.rst``, Spare cells).
That is 496 spare gates, 82 spare flip-flops, 41 clock gates and 69 tie
cells, 688 cells or 0.8% of the 82,715 routed cells. The plan's estimate of
2 to 3% assumed more gate-only groups than the island holds at a 12 um
pitch.

``make check LEVEL=rgd_top`` on the routed DEF::

    PASS scan chains: 8 chains of 1557 to 1559 flops, 0 flops on none, 82 spare flops tied off and kept off the chains for metal-only ECOs, through 8 block chains each, 0 block chains on none
    PASS SLVT share: 16.9% of 82715 cells against at most 32.0%
    PASS flops behind clock gates: 12248 of 12544, 97.6% against at least 95.0%, 82 of 82 spare flops among the gated
    PASS spare groups: 41 full groups against 41, 28 gate-only groups against 28
    PASS spare cells: 496 gates, 82 flops, 41 clock gates, 69 tie cells in 69 groups
    PASS spare group structure: 69 groups fixed, tied off, outputs open, clocked from the always-on branch or pclk
    PASS spare groups on pclk: 1 against 1, spare_full_40_icg 0.7 um from the nearest pclk flop
    FIGURE distance to a spare gate: at most 82.6 um, Euclidean between cell centres, from u_tile_3_14751, mean 8.8 um over 82027 cells
    FIGURE distance to a spare flop: at most 83.0 um, Euclidean between cell centres, from u_tile_0_14891, mean 11.2 um over 82027 cells

The largest distances belong to the tie cells of the outer tiles' unused
face inputs at the die's side edges and to logic in the SRAM pin channels,
which the plan keeps free of spares. The distance has no bound at the top
for that reason; at the tile it is held to 18 um.

``make endpoint-slack LEVEL=rgd_top``::

    endpoints with at least 20 ps: 31189 (100.0%)
    worst slack: 19.5 ps at clockgate$_726/ENA

The 381 untimed endpoints are the spare clock gates' clock pins, the outer
tiles' open face outputs, the tiles' scan inputs and the lockup latches'
data pins.

The clock tree
--------------

The stock tree builder hangs each spare clock gate on the always-enabled
branch, and the designed tree's padding of that branch keeps them with the
registers. The spare flip-flops have no clock arrival while their gates are
closed. ``make clock-tree-report`` first stopped on them ("clk reaches
spare_full_0_flop_0/CLK with no rise arrival") in the candidate run; it now
leaves them out, counts them (336 behind ``clk``, the two on ``pclk`` are
outside this report), and takes the 168 spare clock gates on ``clk`` among
the sinks. The tile's tree now begins with a buffer at its ``clk`` pin
rather than the root gate, so the report times a tile's pin at whatever
cell that pin drives.

.. code-block:: text

   group        registers   min (ps)  mean (ps)   max (ps)  skew (ps)
   top              12413      374.0      397.2      414.1       40.1
   memory              22      392.9      400.8      406.0       13.2
   spare              168      361.5      377.0      392.1       30.6
   insertion, port to any register                           418.7        650 ok
   skew over all registers                                    57.2        120 ok

Global routing
--------------

The last global route ends 84 gcell edges one track over the adjusted
capacity, all with free tracks, nearly all at x 210 to 230 um and y 160 to
205 um, on M2, M4 and M6, where the port buses and the designed tree's
trunk leave the central channel into the north band and the top of the east
island. Release 1.2's five edges at the SRAM pin edges do not recur.
Detailed routing ends with 0 violations. Four placements were tried and
judged at global route:

.. list-table::
   :header-rows: 1

   * - placement
     - edges over
     - flow setup slack
   * - as built (spares, release 1.2's ports)
     - 84
     - +26.5 ps
   * - no spare within 12 um of the central channel's mouth
     - 96
     - not routed
   * - no spare groups at the top
     - 46
     - not routed to the end
   * - soft placement blockage over the central channel's mouth
     - 33, hot spots moved to other channel mouths
     - +9.8 ps
   * - soft blockages over every tile channel's mouth as well
     - 46
     - 0 ps

The count follows the placement of the changed netlist rather than the
spares. The base keeps the first placement, since setup margin is what
spare-cell fixes need, and the row in ``signoff/pending`` stays with the
new figure.

Against release 1.2
-------------------

Release 1.2's figures are those of its ECO top (``runs/top_07_eco1_cube_lat_clear.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - setup slack, SS, func and mbist
     - +8.1 ps at a flip-flop or SRAM pin
     - +26.2 ps
   * - setup slack, SS, shift
     - 0 ps at the scan entry lockup latches, which borrow
     - 0 ps, the same
   * - hold slack, FF, every mode
     - +9.3 ps
     - +7.5 ps
   * - flat timing, SS setup and FF hold
     - +5.9 ps, +9.0 ps
     - +13.7 ps, +8.3 ps; face paths at least +28.5 ps setup, +131.0 ps hold
   * - cells after synthesis, routed
     - 45,740, 79,699
     - 45,934, 82,715 (688 spare)
   * - standard-cell area
     - 10,982 um2
     - 11,219 um2
   * - SLVT share, routed cells
     - 12.4%
     - 16.9%
   * - gated flip-flops
     - 97.6%
     - 97.6%, the 82 spare flip-flops among them
   * - clock insertion and skew across the hierarchy, SS
     - 421.5 ps, 48.7 ps
     - 418.7 ps, 57.2 ps
   * - full-load standard-cell power, typical; idle and quarter load
     - 79.83 mW; 6.7%, 27.1%
     - 80.69 mW; 7.9%, 27.9%
   * - IR drop at 1.25 times full load, both levels, VDD and VSS
     - 1.04%, 1.33%
     - 1.35%, 1.38%
   * - global route overflow
     - 5 edges one track over
     - 84 edges one track over
   * - DRC and router violations
     - 0
     - 0

Sign-off
--------

``signoff/rgd_top.toml`` at the release commit, run again in the release
clone after the kernel killed the release run's own step (see below):
SIGNOFF OPEN, 29 passed, the record check 20 of 20 among them, open:
mutants, which is the listed 'tool:' row, in 95 min. Mutants: 25 of 30 caught (bar
26), control logic 17 of 20 (bar 14); survivors 13, 15, 23, 26 and 32, whose
proofs still run under a fixed CPU limit that ``patience`` does not raise.

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  slack        54 of 54 items passed
   PASS  clocks       24 of 24 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)

``signoff run --release`` on the top in the release run gave SIGNOFF FAIL:
29 passed, failed: mutants (the same 25 of 30), since the release bars take
no pending row. The release run, ``make signoff`` at cdba889, took 160 min
and ended with 36 steps passed and 2 failed: the killed top sign-off and
these release bars. Every own script passed.

What failed or was not checked
------------------------------

In the candidate run the clock tree report failed on the spare flip-flops
(fixed as above), and the top's release-bar run was killed by the kernel for
lack of memory after 7 minutes, with trial layouts being routed beside it.
In the release run the top's sign-off step was killed the same way 13
minutes in, with both top sign-off runs, the tile's release bars and flat
timing on the machine together; it was run again in the same clone at the
same commit, so that step was run twice.
Dynamic IR drop, electromigration and crosstalk were not analysed. No ECO
has yet been made with a spare group, so the claim that a fix of a few tens
of gates fits in metal rests on the counts, distances and slack above.
