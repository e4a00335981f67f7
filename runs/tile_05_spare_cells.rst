Tile with spare cells (release 1.3)
===================================

Release 1.3 is a new base, so the tile is built again with spare groups
for later metal-only ECOs. Its RTL is unchanged from release 1.2 (ECO 1
touched the top only), and its outline, pins and pin order are release
1.2's: the frozen table of ``signoff/rgd_tile.toml`` holds them against
release 1.2's floorplan DEF, which ``make release-1.2-starts`` builds from
commit 45b8bca. Figures below come from the release run (``make signoff``
at commit cdba889, see ``runs/table.rst``) unless another run is named; the
layout is byte-identical to the trial builds (``flow/release/release_1.3.sha1``,
DEF 0541c22e339917c2).

Spare groups
------------

``flow/rgd_tile/spares.tcl`` runs after global placement. It finds the
always-enabled gate and the match array's site columns by name, places each
group legally and fixes it, so detailed placement legalizes the logic
around the groups.

.. list-table::
   :header-rows: 1

   * - kind
     - groups
     - cells
     - place
     - clock
   * - full
     - 16
     - 8 gates (2 INVx2, NAND2x1, NOR2x1, AOI22x1, OAI22x1, XOR2x1, BUFx2,
       LVT), 2 SDFHx1, 1 ICGx1, 1 TIELOx1
     - 18 um grid, 4 by 4, centred on the core
     - ICG clock on the branch behind ``u_always_gate.u_icg``; ENA and SE
       tied low
   * - gate-only
     - 64
     - 6 gates (2 INVx2, NAND2x1, NOR2x1, AOI22x1, OAI22x1), 1 TIELOx1
     - at the mean place of each site column's cells
       (``u_array.g_x[x].g_y[y].u_column``)
     - none

That is 512 spare gates, 32 spare flip-flops, 16 clock gates and 80 tie
cells, 640 cells or 2.3% of the 27,541 placed cells. The first run gave the
spare flip-flops and clock gates tie cells of their own: repair splits a
constant net whose loads are not all dont_touch (RSZ-9918). Each group's
tie net is now dont_touch, while the flip-flops and clock gates stay free
for the clock tree builder, which hangs each spare clock gate on a leaf
buffer of the always-enabled branch.

``make check LEVEL=rgd_tile``::

    PASS scan chains: 8 chains of 423 to 424 flops, 0 flops on none, 32 spare flops tied off and kept off the chains for metal-only ECOs
    PASS flops behind clock gates: 3407 of 3417, 99.7% against at least 95.0%, 32 of 32 spare flops among the gated
    PASS spare groups: 16 full groups against 16, 64 gate-only groups against 64
    PASS spare cells: 512 gates, 32 flops, 16 clock gates, 80 tie cells in 80 groups
    PASS spare group structure: 80 groups fixed, tied off, outputs open, clocked from the always-on branch
    PASS distance to a spare gate: at most 10.6 um, Euclidean between cell centres, from input262, mean 3.0 um over 24645 cells, against at most 18.0 um
    PASS distance to a spare flop: at most 12.5 um, Euclidean between cell centres, from rebuffer2064, mean 6.2 um over 24645 cells, against at most 18.0 um

``make endpoint-slack LEVEL=rgd_tile`` (routed netlist and SPEF, SS, func
mode)::

    endpoints with at least 20 ps: 7122 (99.6%)
    worst slack: 10.0 ps at u_face_west_in.data[53]$_SDFFE_PP0P_/D

So 7,122 of 7,153 setup endpoints can take about one added gate and 10 um
of wire. The 31 that cannot are face and control registers, which a fix
there must reach with a spare gate inside the register's own cone.

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - setup slack, SS, func and shift
     - +9.9 ps, +4,392.9 ps
     - +11.3 ps, +4,394.3 ps
   * - hold slack, FF, func and shift
     - +5.9 ps
     - +5.0 ps
   * - cells placed (taps and fill aside), of them spare
     - 27,003, none
     - 27,541, 640
   * - cell area
     - 3,548 um2
     - 3,627 um2
   * - utilization at the floorplan; cell area over core area, final
     - 64.0%; 72.5%
     - 64.0%; 74.1%
   * - SLVT share (``make check``)
     - 28.1%
     - 27.7%
   * - gated flip-flops (``make check``)
     - 99.7%
     - 99.7%, the 32 spare flip-flops among them
   * - clock insertion and skew, SS
     - 181.9 ps, 13.9 ps
     - 186.8 ps, 18.2 ps
   * - power, typical corner, workload
     - 6.96 mW
     - 6.98 mW
   * - IR drop at 1.25 times full load
     - 0.42%
     - 0.42%
   * - global route overflow
     - 2 edges one track over
     - 1 edge one track over
   * - DRC and router violations
     - 0
     - 0

Release 1.2's timing, power and clock figures come from ``signoff run
signoff/rgd_tile.toml --only slack,power,clocks`` in release 1.2's own
checkout, which ``make release-1.2-starts`` extracts and builds (its tile
DEF is release 1.1's, 1bd0c7cf0156); its cell counts from that DEF. Outline,
pins and pin order are release 1.2's (frozen table, 4 of 4).

What failed or was not checked
------------------------------

In the release run the tile's sign-off gave SIGNOFF PASS (29 passed, the
record check among them, against figures that the candidate run at commit
9a8112b recorded), and SIGNOFF PASS with the release bars (29 passed, 64
min). An earlier trial sign-off on the same layout failed the record check
on the cell area (3,627.4 um2 against 3,548, 2.2% off), which the spares
explain, and its mutant and gate-level runs of the ``directed`` case failed
only because the bench and its cases were changed while it ran. The spare gates' dont_touch is not in the
DEF, so no own check sees it; the flow's repair logs show them untouched.
No ECO has yet been made with a spare group.
