Bench, mutant check of the top
==============================

The first mutant check of the top failed before drawing a mutant: with no
mutant on, the ``workload`` run failed on the RTL as the check reads it. The
leftover words of the coarse stage were loaded by a part-select with a
variable base, ``leftover[received*64 +: 64]``. The check's reader turns it
into a shifter with a negative offset, which its simulator wraps to zero, so
tiles 1 to 7 lost their leftovers there while the RTL passed in both
simulators. The load now uses eight constant slices with their own enables,
which every tool reads alike.

The check then caught 20 of 30 mutants in the draw over all modules (bar 26)
and 17 of 20 in control logic (bar 14). Four survivors had tests that could
reach them, and each now fails a run:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - run that now catches it
   * - 9
     - carry-pending compare of one slot in ``sched``
     - ``back_to_back``: every slot sends three windows faster than the
       pipeline, with a carry across each window boundary
   * - 10
     - half-loaded compare of one slot in ``syn_in``
     - ``back_to_back``
   * - 19
     - read-1 compare of ``u_dmap_1``
     - ``mbist``, with the planted fault moved to ``u_dmap_1`` (SRAM 17)
   * - 28
     - pipeline-empty status ignoring the output buffer
     - ``backpressure``: STATUS read while ``corr_ready`` holds a frame

The check then caught 24 of 30 and 17 of 20 (1,092 s). The six survivors left
change no port value, and the check's equivalence proof does not finish on a
design of this size, so they stay survivors:

- 6, line pairing at stride 2 in column 0 of tile 4: that tile has the west
  boundary, so every site still active at x = 0 is matched to it at step 1
  and the line is empty from step 2 on.
- 13 and 91, a face input or output valid held high: the sequencer also needs
  the message kind, which changes only when a real message arrives, and the
  spine halo, which is always required, arrives in the same cycle.
- 16, the reset value of the coarse stage's issue counter: it is cleared at
  the start of every job, and only its low three bits reach an output outside
  the idle phase.
- 22 and 98, a tile's root gate held open: ``ld_ready`` rises a cycle earlier
  after an idle gap, but the loader waits for all eight tiles, and the slowest
  one is unchanged.
- 25 and 30, top stage gates held open: every register behind them reloads its
  own value while its enable is low.
- 102, one load-row condition inverted: the stale bit lasts one cycle and is
  rewritten from the same beat before the cube starts.

These are listed in ``signoff/pending``. Every run passes with no mutant, and
the twelve runs take 17.5 s of simulation in the sign-off bench check.
