--- a/model/rgd_model.py
+++ b/model/rgd_model.py
@@ -15,6 +15,7 @@ ID_BASE = 0x52470000
 REG_ID = 0x000
 REG_CTRL = 0x004
 REG_STATUS = 0x008
+REG_ACTIVE = 0x00C
 REG_LIVE0 = 0x010
 REG_LIVE1 = 0x014
 REG_STATE0 = 0x020
@@ -529,6 +530,8 @@ class Block:
         if addr == REG_STATUS:
             # decoding is immediate, so the pipeline is empty and no test runs between calls
             return 1, 0
+        if addr == REG_ACTIVE:
+            return int(any(s != IDLE for s in self.state)), 0
         if addr in (REG_LIVE0, REG_LIVE1):
             base = 0 if addr == REG_LIVE0 else 32
             return sum(1 << i for i in range(32) if self.state[base + i] == LIVE), 0
@@ -759,8 +762,11 @@ def _registers(tally):
     expect("CTRL above L/2", block.apb_write(REG_CTRL, 5) == 1)
     expect("CTRL zero", block.apb_write(REG_CTRL, 0) == 1)
     expect("write to ID", block.apb_write(REG_ID, 0) == 1)
-    expect("hole at 0x00C", block.apb_read(0x00C)[1] == 1)
+    expect("hole at 0x018", block.apb_read(0x018)[1] == 1)
+    expect("ACTIVE reset", block.apb_read(REG_ACTIVE) == (0, 0))
     expect("slot 36 live", block.apb_write(REG_LIVE1, 1 << 4) == 0)
+    expect("ACTIVE with slot 36 live", block.apb_read(REG_ACTIVE) == (1, 0))
+    expect("write to ACTIVE", block.apb_write(REG_ACTIVE, 0) == 1 and block.apb_read(REG_ACTIVE) == (1, 0))
     expect("CTRL while live", block.apb_write(REG_CTRL, 2) == 1)
     expect("STATE2 slot 36", block.apb_read(REG_STATE0 + 8) == (1 << 8, 0))
 
@@ -775,10 +781,14 @@ def _registers(tally):
     block.beat(36, 0, 0)
     expect("clear slot 36", block.apb_write(REG_LIVE1, 0) == 0)
     expect("slot 36 draining", block.apb_read(REG_STATE0 + 8) == (2 << 8, 0))
+    expect("ACTIVE while draining", block.apb_read(REG_ACTIVE) == (1, 0))
     expect("set while draining", block.apb_write(REG_LIVE1, 1 << 4) == 1)
     for b in range(1, 4):
         block.beat(36, b == 3, 0)
     expect("slot 36 idle", block.apb_read(REG_STATE0 + 8) == (0, 0))
+    expect("ACTIVE idle again", block.apb_read(REG_ACTIVE) == (0, 0))
+    expect("write to ACTIVE while idle", block.apb_write(REG_ACTIVE, MASK32) == 1
+           and block.apb_read(REG_ACTIVE) == (0, 0))
     expect("DROPPED after the clear", block.apb_read(REG_DROPPED) == (2, 0))
     expect("memory test with a fault", block.memory_test(21) == 0x1506)
     expect("memory test", block.memory_test() == 0x2)
--- a/model/script.py
+++ b/model/script.py
@@ -1,9 +1,9 @@
 import os
 import sys
 
-from .rgd_model import (BEAT_MASK, IDLE, LIVE, MASK32, REG_CTRL, REG_CUBE_LAT, REG_DROPPED, REG_LIVE0,
-                        REG_LIVE1, REG_MALFORMED, REG_STATE0, REG_STATE3, REG_STATUS, REG_TEST_CTRL,
-                        REG_TEST_STATUS, REG_WINDOWS, SLOTS, Block)
+from .rgd_model import (BEAT_MASK, IDLE, LIVE, MASK32, REG_ACTIVE, REG_CTRL, REG_CUBE_LAT, REG_DROPPED,
+                        REG_LIVE0, REG_LIVE1, REG_MALFORMED, REG_STATE0, REG_STATE3, REG_STATUS,
+                        REG_TEST_CTRL, REG_TEST_STATUS, REG_WINDOWS, SLOTS, Block)
 
 EITHER = 2
 
@@ -62,12 +62,16 @@ class Script:
         for b in range(4):
             self.beat(slot, b == 3, data >> (128 * b))
 
-    def aimed_round(self, slot, data, cycles):
+    def aimed_round(self, slot, data, cycles, skip=0):
         # the last beat is taken exactly this many clk cycles before the
-        # cycle in which the next APB access enters its access phase
+        # cycle in which an APB access enters its access phase, the next
+        # one or the one after skip others
         for b in range(3):
             self.beat(slot, 0, data >> (128 * b))
-        self._line("A", cycles)
+        if skip:
+            self._line("A", cycles, skip)
+        else:
+            self._line("A", cycles)
         self.beat(slot, 1, data >> 384)
 
     def raw_round(self, slot, beats, lasts):
@@ -186,6 +190,12 @@ class Script:
         addr &= 0xFFC
         if addr == REG_CUBE_LAT:
             return MASK32 if self._latency_bounds() == (0, 0) else 0
+        if addr == REG_ACTIVE:
+            # a slot that the model holds live or draining is so in the block,
+            # but one cleared since the last drain may still be draining there
+            if any(state != IDLE for state in self.block.state):
+                return MASK32
+            return MASK32 & ~1 if any(self._uncertain(slot) for slot in range(SLOTS)) else MASK32
         mask = self.block.known_bits(addr)
         if self.settled:
             return mask
@@ -211,6 +221,20 @@ class Script:
         self._line("R", addr & 0xFFF, data & mask, mask, error)
         return data
 
+    def active_at_drain_end(self, slot, offset):
+        # A read of ACTIVE that the core performs offset clk cycles after the
+        # cycle in which any_active falls, as the last window of slot, the
+        # only slot not idle, leaves. The caller aims the read, so the slot
+        # is idle once it has been performed.
+        others = [other for other in range(SLOTS) if other != slot and self._uncertain(other)]
+        if self.block.state[slot] != IDLE or not self._uncertain(slot) or others \
+                or any(state != IDLE for state in self.block.state) or self.after_reset:
+            raise ValueError("the drain end is aimed only for a lone draining slot")
+        value = 1 if offset < 0 else 0
+        self._line("R", REG_ACTIVE, value, MASK32, 0)
+        self.cleared.discard(slot)
+        return value
+
     def poll(self, addr, data, mask, reads):
         self._line("U", addr & 0xFFF, data & mask, mask, reads)
 
--- a/tb/rgd_tb.sv
+++ b/tb/rgd_tb.sv
@@ -18,6 +18,7 @@ module rgd_tb;
   localparam real PCLK_PERIOD_NS = 10.0;
   localparam int CORE_CUT_MIN_PCLK = 4;
 
+  localparam logic [11:0] ACTIVE = 12'h00c;
   localparam logic [11:0] CUBE_LAT = 12'h03c;
 
   // A patched copy's bench runs from the project's root, so the copy names
@@ -393,6 +394,7 @@ module rgd_tb;
   // access phase. That edge is chosen clear of every clk edge, so the count
   // does not rest on the order of two edges at one time.
   int unsigned aim_cycles = 0;
+  int unsigned aim_skip = 0;
   bit          aim_pending = 1'b0;
   bit          aim_access = 1'b0;
   int unsigned aim_edge = 0;
@@ -429,7 +431,7 @@ module rgd_tb;
     syn_valid = 1'b0;
     aim_access = 1'b1;
     aim_edge = access_edge;
-    $display("aimed beat taken in cycle %0d, %0d cycles before the next access phase", access_cycle - aim_cycles,
+    $display("aimed beat taken in cycle %0d, %0d cycles before the aimed access phase", access_cycle - aim_cycles,
              aim_cycles);
   endtask
 
@@ -452,8 +454,12 @@ module rgd_tb;
     int unsigned waited;
     bit complete;
 
-    // psel rises two pclk edges before the aimed access phase
-    if (aim_access) begin
+    // psel rises two pclk edges before the aimed access phase, and the
+    // accesses skipped on the way run as usual
+    if (aim_access && aim_skip > 0) begin
+      aim_skip--;
+    end
+    else if (aim_access) begin
       aim_access = 1'b0;
       if (pclk_cycle + 3 > aim_edge) begin
         fail($sformatf("apb access to %h starts after pclk edge %0d, too late for its aimed beat", address,
@@ -535,6 +541,10 @@ module rgd_tb;
     end
   endtask
 
+  function automatic string register_name(input logic [11:0] address);
+    return address == ACTIVE ? "ACTIVE" : $sformatf("%h", address);
+  endfunction
+
   function automatic bit error_matches(input logic error, input int unsigned expected);
     return expected == 2 ? !$isunknown(error) : error === expected[0];
   endfunction
@@ -553,7 +563,7 @@ module rgd_tb;
       fail($sformatf("apb write %h to %h ended before the reset%s fell", data, address, cut_note));
     end
     if (!error_matches(error, expected_error)) begin
-      fail($sformatf("apb write %h to %h%s: pslverr expected %0d got %b", data, address, cut_note,
+      fail($sformatf("apb write %h to %s%s: pslverr expected %0d got %b", data, register_name(address), cut_note,
                      expected_error, error));
     end
   endtask
@@ -567,11 +577,15 @@ module rgd_tb;
     logic [31:0] read_data;
     logic error;
     apb_read(address, read_data, error);
+    if (address == ACTIVE && error === 1'b0) begin
+      $display("ACTIVE reads %h in cycle %0d", read_data, cycle);
+    end
     if (!error_matches(error, expected_error)) begin
-      fail($sformatf("apb read of %h: pslverr expected %0d got %b", address, expected_error, error));
+      fail($sformatf("apb read of %s: pslverr expected %0d got %b", register_name(address), expected_error, error));
     end
     if (error === 1'b0 && (read_data & mask) !== (data & mask)) begin
-      fail($sformatf("apb read of %h: expected %h under mask %h, got %h", address, data, mask, read_data));
+      fail($sformatf("apb read of %s: expected %h under mask %h, got %h", register_name(address), data, mask,
+                     read_data));
     end
   endtask
 
@@ -786,9 +800,15 @@ module rgd_tb;
           end
         end
         "A": begin
-          fields = $sscanf(line, "A %h", length);
-          if (fields != 1) fail({"bad line: ", line});
+          // an optional count of accesses that run before the aimed one
+          fields = $sscanf(line, "A %h %h", length, number);
+          if (fields != 2) begin
+            fields = $sscanf(line, "A %h", length);
+            if (fields != 1) fail({"bad line: ", line});
+            number = 0;
+          end
           aim_cycles = length;
+          aim_skip = number;
           aim_pending = 1'b1;
         end
         "F": begin
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -8,10 +8,10 @@ import sys
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 sys.path.insert(0, ROOT)
 
-from model.rgd_model import (LIVE, REG_CTRL, REG_CUBE_LAT, REG_DROPPED, REG_ID, REG_LIVE0,  # noqa: E402
-                             REG_LIVE1, REG_MALFORMED, REG_STATE0, REG_STATUS, REG_TEST_CTRL,
-                             REG_TEST_STATUS, REG_WINDOWS, ROUNDS, SLOTS, coarse_defects,
-                             decode_window, tile_results)
+from model.rgd_model import (LIVE, REG_ACTIVE, REG_CTRL, REG_CUBE_LAT, REG_DROPPED, REG_ID,  # noqa: E402
+                             REG_LIVE0, REG_LIVE1, REG_MALFORMED, REG_STATE0, REG_STATUS,
+                             REG_TEST_CTRL, REG_TEST_STATUS, REG_WINDOWS, ROUNDS, SLOTS,
+                             coarse_defects, decode_window, tile_results)
 from model.script import TEST_POLLS, Script  # noqa: E402
 from model.syndrome import FULL_LOAD_DENSITY, Patch  # noqa: E402
 
@@ -258,7 +258,9 @@ def workload():
     sources = patches(slots, 1)
     script.apb_read(REG_ID)
     script.apb_read(REG_CTRL)
+    script.apb_read(REG_ACTIVE)
     set_live(script, slots)
+    script.apb_read(REG_ACTIVE)
     script.bound_every_frame(loaded_latency)
     for number in range(20):
         if number == 8:
@@ -267,6 +269,8 @@ def workload():
     script.measure_end()
     settle(script)
     script.cube_latency()
+    script.apb_read(REG_ACTIVE)
+    script.apb_read(REG_ID)
     return script
 
 
@@ -283,6 +287,7 @@ def saturate():
     script.measure_end()
     settle(script)
     script.cube_latency()
+    script.apb_read(REG_ACTIVE)
     return script
 
 
@@ -299,11 +304,17 @@ def quarter():
             script.round(slot, sources[slot].next_round())
         script.idle(SLOTS * ROUND_CYCLES - len(slots) * BEATS)
     settle(script)
+    script.apb_read(REG_ACTIVE)
     return script
 
 
 def idle():
     script = Script(generator=GENERATOR)
+
+    # ACTIVE reads 0 with every slot idle, and a write to it is refused
+    script.apb_read(REG_ACTIVE)
+    script.apb_write(REG_ACTIVE, 1)
+    script.apb_read(REG_ACTIVE)
     for _ in range(14):
         script.apb_read(REG_STATUS)
         script.idle(200)
@@ -366,6 +377,7 @@ def single():
     settle(script)
     for (what, _, _), slot in zip(cases, slots):
         require_frames(script, slot, errors[slot].expected_frames(), what=what)
+    script.apb_read(REG_ACTIVE)
     return script
 
 
@@ -377,6 +389,7 @@ def reset_core():
     # windows in flight and a round half sent when rst_n falls
     script.apb_write(REG_CTRL, 3)
     set_live(script, slots)
+    script.apb_read(REG_ACTIVE)
     for _ in range(9):
         full_load_pass(script, sources, slots)
     script.beat(0, 0, sources[0].next_round())
@@ -384,6 +397,7 @@ def reset_core():
     script.core_reset(48)
     script.apb_write(REG_CUBE_LAT, 0)
     script.apb_read(REG_ID)
+    script.apb_read(REG_ACTIVE)
     script.apb_read(REG_CTRL)
     script.apb_read(REG_LIVE0)
     script.apb_read(REG_WINDOWS)
@@ -425,13 +439,16 @@ CORE_CUT_LENGTH = 5
 
 
 def writes_in_core_reset(script):
-    # CUBE_LAT holds a cube when rst_n falls, so the read after the reset
-    # shows it cleared
+    # CUBE_LAT holds a cube and ACTIVE reads 1 when rst_n falls, so the
+    # reads after the reset show both cleared
     script.cube_latency_range()
+    script.apb_read(REG_ACTIVE)
     for delay in (BEFORE_PERFORMED, AFTER_PERFORMED):
         script.write_in_core_reset(REG_CUBE_LAT, 0, delay, CORE_CUT_LENGTH)
+        script.apb_read(REG_ACTIVE)
         script.apb_read(REG_ID)
         script.cube_latency_range()
+        script.apb_read(REG_ACTIVE)
 
     # A CTRL write shows the effect that CUBE_LAT, zero after any reset,
     # cannot: the register must read its reset value, not the written radius.
@@ -446,6 +463,7 @@ def reset_apb():
     sources = patches(slots, 6)
 
     # a clean memory test whose start presetn cuts, then a CTRL write cut the same way
+    script.apb_read(REG_ACTIVE)
     memory_test_replayed(script)
     script.apb_read(REG_STATUS)
     cut_write(script, REG_CTRL, 2, 7)
@@ -460,6 +478,7 @@ def reset_apb():
     round_data = sources[3].next_round()
     script.beat(3, 0, round_data)
     script.apb_reset(4)
+    script.apb_read(REG_ACTIVE)
     script.apb_read(REG_LIVE0)
     script.raw_round(3, [round_data >> 128, round_data >> 256, round_data >> 384], [0, 0, 1])
     script.apb_reset(3)
@@ -489,6 +508,13 @@ def reset_apb():
     script.apb_reset(3)
     script.apb_write(REG_CUBE_LAT, 0)
     script.cube_latency_range()
+
+    # ACTIVE with every slot idle in the first access after presetn, and a
+    # write to it that presetn cuts, refused both times it is performed
+    script.apb_reset(3)
+    script.apb_read(REG_ACTIVE)
+    script.apb_write(REG_ACTIVE, 1, cut=(PERFORMED_DELAY, 4))
+    script.apb_read(REG_ACTIVE)
     return script
 
 
@@ -553,6 +579,7 @@ def handover():
     settle(script)
     if not frames_of(script, leaving, start):
         raise RuntimeError("the new job of the leaving slot gave no frame")
+    script.apb_read(REG_ACTIVE)
     return script
 
 
@@ -581,6 +608,7 @@ def backpressure():
     script._line("R", REG_STATUS, 0, 1, 0)
     script.backpressure(0)
     settle(script)
+    script.apb_read(REG_ACTIVE)
     return script
 
 
@@ -593,6 +621,7 @@ def mbist():
         fault_pass(script, sources, slots)
 
     # a test start while slots are live is refused and traffic goes on
+    script.apb_read(REG_ACTIVE)
     if script.apb_write(REG_TEST_CTRL, 1) != 1:
         raise RuntimeError("memory test start while live was accepted by the model")
     for _ in range(7):
@@ -601,6 +630,7 @@ def mbist():
     settle(script)
     for address in sorted({state_field(slot)[0] for slot in slots}):
         script.apb_read(address)
+    script.apb_read(REG_ACTIVE)
 
     # The bench plants the fault in SRAM 17 with +sram_fault, so the test
     # passes 17 SRAMs and fails on a read of 1.
@@ -663,6 +693,7 @@ def back_to_back():
             for data in rounds:
                 script.round(slot, data)
     settle(script)
+    script.apb_read(REG_ACTIVE)
     return script
 
 
@@ -686,8 +717,10 @@ def directed():
     jobs = [(1, [0, 1, 2, 3]), (4, [8, 9, 10, 11]), (2, [16, 17, 18, 19])]
     for radius, slots in jobs:
         if script.block.radius != radius:
+            script.apb_read(REG_ACTIVE)
             script.apb_write(REG_CTRL, radius)
         set_live(script, slots)
+        script.apb_read(REG_ACTIVE)
         if script.apb_write(REG_CTRL, radius) != 1:
             raise RuntimeError("CTRL write while live was accepted by the model")
         errors = {slot: ErrorSlot() for slot in slots[:3]}
@@ -724,6 +757,8 @@ def directed():
     script.apb_read(REG_CTRL)
     isolated_windows(script)
     clear_meets_last_word(script)
+    active_draining(script)
+    active_falls(script)
     return script
 
 
@@ -800,6 +835,77 @@ def clear_meets_last_word(script):
         script.cube_latency_range()
 
 
+def active_draining(script):
+    # A lone live slot with an empty pipeline: only any_active refuses the
+    # test start and the CTRL write. ID and STATUS keep their values.
+    slot = 46
+    source = Patch(seed=12000 + slot)
+    script.drain()
+    radius = script.block.radius
+    other = 1 if radius > 1 else 2
+    set_live(script, [slot])
+    script.apb_read(REG_ACTIVE)
+    script.apb_read(REG_STATUS)
+    if script.apb_write(REG_TEST_CTRL, 1) != 1 or script.apb_write(REG_CTRL, other) != 1:
+        raise RuntimeError("a test start or CTRL write with a slot live was accepted by the model")
+    script.apb_read(REG_ID)
+    script.apb_read(REG_CTRL)
+    script.apb_write(REG_ACTIVE, 0)
+    script.apb_read(REG_ACTIVE)
+    script.apb_read(REG_LIVE1)
+
+    # cleared in the middle of a round, the slot drains until its last beat
+    for _ in range(3):
+        script.round(slot, source.next_round())
+    round_data = source.next_round()
+    script.beat(slot, 0, round_data)
+    script.beat(slot, 0, round_data >> 128)
+    clear_live(script, [slot])
+    script.apb_read(REG_ACTIVE)
+    script.apb_read(REG_STATUS)
+    if script.apb_write(REG_CTRL, other) != 1:
+        raise RuntimeError("a CTRL write with a slot draining was accepted by the model")
+    script.beat(slot, 0, round_data >> 256)
+    script.beat(slot, 1, round_data >> 384)
+    script.apb_read(REG_ACTIVE)
+    settle(script)
+
+    # idle again, and the same write is accepted
+    script.apb_read(REG_ACTIVE)
+    script.apb_write(REG_CTRL, other)
+    script.apb_read(REG_CTRL)
+    script.apb_write(REG_CTRL, radius)
+
+
+# Clk cycles from the aimed last syndrome beat of a first window alone in
+# the pipeline at R = 4 to the access phase of an ACTIVE read that the core
+# performs in the cycle in which any_active falls, the slot having been
+# cleared by the access in between. The figure was found by running the
+# bench. The read one cycle earlier must still find the slot draining, so
+# the pair passes only if the aim is exact.
+ACTIVE_FALLS = 202
+FALLS_RADIUS = 4
+
+
+def active_falls(script):
+    script.drain()
+    if script.block.radius != FALLS_RADIUS:
+        script.apb_write(REG_CTRL, FALLS_RADIUS)
+    for slot, offset in ((44, -1), (45, 0)):
+        set_live(script, [slot])
+        rounds = Patch(seed=12000 + slot).window()
+        for data in rounds[:ROUNDS - 1]:
+            script.round(slot, data)
+        script.aimed_round(slot, rounds[ROUNDS - 1], ACTIVE_FALLS + offset, skip=1)
+        clear_live(script, [slot])
+        if script.active_at_drain_end(slot, offset) == 0:
+            # nothing is active once ACTIVE reads 0, so CTRL takes a new radius
+            if script.apb_write(REG_CTRL, FALLS_RADIUS - 1) != 0:
+                raise RuntimeError("the CTRL write after ACTIVE read 0 was refused by the model")
+        settle(script)
+    script.apb_read(REG_CTRL)
+
+
 RUNS = {
     "workload": (workload, ""),
     "saturate": (saturate, ""),
