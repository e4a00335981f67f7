--- a/tb/rgd_tb.sv
+++ b/tb/rgd_tb.sv
@@ -18,6 +18,15 @@
 
   localparam logic [11:0] CUBE_LAT = 12'h03c;
 
+  // A patched copy's bench runs from the project's root, so the copy names
+  // its own case folder with CASES.
+`ifdef CASES
+  `define RGD_TB_TEXT(words) `"words`"
+  localparam string CASE_FOLDER = `RGD_TB_TEXT(`CASES);
+`else
+  localparam string CASE_FOLDER = "tests/cases";
+`endif
+
   logic clk = 1'b0;
   logic pclk = 1'b0;
   logic rst_n = 1'b0;
@@ -379,6 +388,8 @@
   endtask
 
   // apb master
+  bit access_cut = 1'b0;
+
   task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                             output logic [31:0] read_data, output logic error,
                             input int unsigned reset_delay = 0, input int unsigned reset_length = 0);
@@ -415,6 +426,7 @@
     apb_psel = 1'b0;
     apb_penable = 1'b0;
     apb_pwrite = 1'b0;
+    access_cut = reset_length > 0 && waited > reset_delay;
 
     // an access that ended before the reset came still gets the reset
     if (reset_length > 0 && waited <= reset_delay) begin
@@ -428,12 +440,21 @@
     return expected == 2 ? !$isunknown(error) : error === expected[0];
   endfunction
 
-  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input int unsigned expected_error);
+  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input int unsigned expected_error,
+                           input int unsigned reset_delay = 0, input int unsigned reset_length = 0);
     logic [31:0] read_data;
     logic error;
-    apb_access(1'b1, address, data, read_data, error);
+    string cut_note = "";
+    if (reset_length > 0) begin
+      cut_note = " cut by presetn";
+    end
+    apb_access(1'b1, address, data, read_data, error, reset_delay, reset_length);
+    if (reset_length > 0 && !access_cut) begin
+      fail($sformatf("apb write %h to %h ended before presetn fell", data, address));
+    end
     if (!error_matches(error, expected_error)) begin
-      fail($sformatf("apb write %h to %h: pslverr expected %0d got %b", data, address, expected_error, error));
+      fail($sformatf("apb write %h to %h%s: pslverr expected %0d got %b", data, address, cut_note,
+                     expected_error, error));
     end
   endtask
 
@@ -578,6 +599,25 @@
     end
   endtask
 
+  task automatic cube_latency_range(input int unsigned low, input int unsigned high);
+    logic [31:0] value;
+    logic error;
+    apb_read(CUBE_LAT, value, error);
+    if (error !== 1'b0) begin
+      fail($sformatf("CUBE_LAT read: pslverr %b", error));
+    end
+    if ($isunknown(value) || value[31:8] != 0) begin
+      fail($sformatf("CUBE_LAT reads %h", value));
+    end
+    $display("CUBE_LAT %0d cycles", value);
+    if (value > CUBE_LATENCY_LIMIT) begin
+      fail($sformatf("cube latency %0d cycles exceeds %0d", value, CUBE_LATENCY_LIMIT));
+    end
+    if (value < low || value > high) begin
+      fail($sformatf("CUBE_LAT reads %0d, expected %0d to %0d", value, low, high));
+    end
+  endtask
+
   // case file
   initial begin : driver
     string path;
@@ -590,6 +630,7 @@
     logic [31:0] mask;
     logic [31:0] number;
     logic [31:0] length;
+    logic [31:0] delay;
     logic [11:0] address;
     logic [5:0] slot;
     logic last;
@@ -597,7 +638,7 @@
     if (!$value$plusargs("test=%s", test_name)) begin
       fail("no +test=NAME given");
     end
-    path = {"tests/cases/", test_name, ".txt"};
+    path = {CASE_FOLDER, "/", test_name, ".txt"};
     fd = $fopen(path, "r");
     if (fd == 0) begin
       fail({"cannot open ", path});
@@ -649,9 +690,17 @@
           idle(length);
         end
         "W": begin
-          fields = $sscanf(line, "W %h %h %h", address, word, number);
-          if (fields != 3) fail({"bad line: ", line});
-          apb_write(address, word, number);
+          // an optional delay and length cut the write with presetn
+          fields = $sscanf(line, "W %h %h %h %h %h", address, word, number, delay, length);
+          if (fields == 5) begin
+            if (length < 3) fail({"bad line: ", line});
+            apb_write(address, word, number, delay, length);
+          end
+          else begin
+            fields = $sscanf(line, "W %h %h %h", address, word, number);
+            if (fields != 3) fail({"bad line: ", line});
+            apb_write(address, word, number);
+          end
         end
         "R": begin
           fields = $sscanf(line, "R %h %h %h %h", address, word, mask, number);
@@ -707,6 +756,11 @@
         "L": begin
           cube_latency();
         end
+        "C": begin
+          fields = $sscanf(line, "C %h %h", number, length);
+          if (fields != 2 || number > length) fail({"bad line: ", line});
+          cube_latency_range(number, length);
+        end
         "E": begin
           align_clk();
           if (expect_frame.size() != 0 || beat_index != 0) begin
--- a/model/rgd_model.py
+++ b/model/rgd_model.py
@@ -573,6 +573,10 @@
                     return 1
                 self._memory_test()
             return 0
+        if addr == REG_CUBE_LAT:
+            # any data clears it
+            self.cube_seen = False
+            return 0
         return 1
 
     def _write_live(self, base, data):
@@ -773,6 +777,16 @@
     expect("memory test with a fault", block.memory_test(21) == 0x1506)
     expect("memory test", block.memory_test() == 0x2)
 
+    # CUBE_LAT is unknown after a window and reads 0 after a clear
+    expect("CUBE_LAT reset", block.known_bits(REG_CUBE_LAT) == MASK32)
+    expect("slot 0 live", block.apb_write(REG_LIVE0, 1) == 0)
+    for _ in range(ROUNDS):
+        _beats(block, 0, 0)
+    expect("CUBE_LAT after a window", block.known_bits(REG_CUBE_LAT) == 0)
+    expect("CUBE_LAT clear", block.apb_write(REG_CUBE_LAT, 0x5A) == 0)
+    expect("CUBE_LAT after the clear", block.known_bits(REG_CUBE_LAT) == MASK32
+           and block.apb_read(REG_CUBE_LAT) == (0, 0))
+
 
 def selftest(seed, count):
     rng = random.Random(seed)
--- a/model/script.py
+++ b/model/script.py
@@ -1,8 +1,8 @@
 import os
 import sys
 
-from .rgd_model import (BEAT_MASK, IDLE, LIVE, MASK32, REG_CTRL, REG_DROPPED, REG_LIVE0, REG_LIVE1,
-                        REG_MALFORMED, REG_STATE0, REG_STATE3, REG_STATUS, REG_TEST_CTRL,
+from .rgd_model import (BEAT_MASK, IDLE, LIVE, MASK32, REG_CTRL, REG_CUBE_LAT, REG_DROPPED, REG_LIVE0,
+                        REG_LIVE1, REG_MALFORMED, REG_STATE0, REG_STATE3, REG_STATUS, REG_TEST_CTRL,
                         REG_TEST_STATUS, REG_WINDOWS, SLOTS, Block)
 
 EITHER = 2
@@ -10,6 +10,8 @@
 # one test SRAM takes about 2,560 cycles and a read about eight pclk cycles
 TEST_POLLS = 4096
 
+CUBE_LATENCY_LIMIT = 96
+
 
 def sram_name(number):
     if number is None:
@@ -31,6 +33,8 @@
         self.after_reset = False
         self.states = list(self.block.state)
         self.latency_rule = None
+        self.latency_open = False
+        self.latency_cleared = False
 
     def _line(self, command, *fields):
         self.lines.append(" ".join([command] + [format(field, "x") for field in fields]))
@@ -82,8 +86,27 @@
         self.lines.append("N")
 
     def cube_latency(self):
+        # the bench reports the value read as the longest cube of the run
+        if self.latency_cleared:
+            raise ValueError("a run that clears CUBE_LAT cannot report the longest cube")
         self.lines.append("L")
 
+    def _latency_bounds(self):
+        # A window completed since the last clear has its cube done once it
+        # is drained. A clear made while windows are in flight can meet a
+        # cube that ends after it.
+        seen = self.block.cube_seen
+        low = 1 if seen and self.settled else 0
+        high = CUBE_LATENCY_LIMIT if seen or self.latency_open else 0
+        return low, high
+
+    def cube_latency_range(self):
+        if self.after_reset:
+            raise ValueError("the first access after a core reset may be refused")
+        low, high = self._latency_bounds()
+        self._line("C", low, high)
+        return low, high
+
     def bound_every_frame(self, rule):
         # rule(radius) gives the (low, high, step) bounds written after every
         # expected frame from now on; None stops them
@@ -116,7 +139,10 @@
             return all(state == IDLE for state in self.block.state) and not self.settled
         return False
 
-    def apb_write(self, addr, data):
+    def apb_write(self, addr, data, cut=None):
+        # cut: (delay, length) in pclk cycles of a presetn pulse that falls
+        # while the write is in flight; the caller makes sure that a write
+        # performed twice gives the same answer
         if self._depends_on_drain(addr, data):
             self.drain()
         before = self.block.register_state()
@@ -128,12 +154,21 @@
                     raise ValueError("the first access after a core reset may be refused, "
                                      "so it must not change a register")
                 error = EITHER
+        if addr & 0xFFC == REG_CUBE_LAT and error != 1:
+            self.latency_open = not self.settled
+            self.latency_cleared = True
         self._track()
-        self._line("W", addr & 0xFFF, data & MASK32, error)
+        fields = [addr & 0xFFF, data & MASK32, error]
+        if cut is not None:
+            fields += list(cut)
+            self.block.apb_reset()
+        self._line("W", *fields)
         return error
 
     def _known(self, addr):
         addr &= 0xFFC
+        if addr == REG_CUBE_LAT:
+            return MASK32 if self._latency_bounds() == (0, 0) else 0
         mask = self.block.known_bits(addr)
         if self.settled:
             return mask
@@ -185,6 +220,8 @@
         self.block.core_reset()
         self.after_reset = True
         self.settled = True
+        self.latency_open = False
+        self.latency_cleared = False
         self.cleared.clear()
         self.states = list(self.block.state)
 
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -8,11 +8,11 @@
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 sys.path.insert(0, ROOT)
 
-from model.rgd_model import (LIVE, REG_CTRL, REG_DROPPED, REG_ID, REG_LIVE0, REG_LIVE1,  # noqa: E402
-                             REG_MALFORMED, REG_STATE0, REG_STATUS, REG_TEST_CTRL,
+from model.rgd_model import (LIVE, REG_CTRL, REG_CUBE_LAT, REG_DROPPED, REG_ID, REG_LIVE0,  # noqa: E402
+                             REG_LIVE1, REG_MALFORMED, REG_STATE0, REG_STATUS, REG_TEST_CTRL,
                              REG_TEST_STATUS, REG_WINDOWS, ROUNDS, SLOTS, coarse_defects,
                              decode_window, tile_results)
-from model.script import Script  # noqa: E402
+from model.script import TEST_POLLS, Script  # noqa: E402
 from model.syndrome import FULL_LOAD_DENSITY, Patch  # noqa: E402
 
 GENERATOR = "tests/gen_cases.py"
@@ -23,6 +23,7 @@
 ROUND_CYCLES = 12
 BEATS = 4
 STATUS_TESTING = 2
+TEST_RUNNING = 1
 TEST_DONE = 2
 FAULT_SRAM = 17
 FAULT_INSTANCE = "u_dmap_1"
@@ -205,6 +206,36 @@
     script.lines.append(f"Z {address:x} {data:x} {mask:x} {delay:x} {length:x}")
 
 
+# pclk cycles from the enable phase of an APB write to the fall of presetn.
+# The core has performed the write by then, and the reset, which reaches the
+# interface two pclk edges later, still cuts the access three cycles before
+# its end.
+PERFORMED_DELAY = 2
+
+
+def memory_test_replayed(script):
+    # presetn falls after the core has started the test, and the write that
+    # the APB side reopens after its reset finds the test running
+    if not script.settled or script.after_reset:
+        raise ValueError("the test start needs a drained pipeline and no core reset just before")
+    status = script.block.memory_test(None)
+    script.lines.append("# memory test started by a write that presetn cuts")
+    script._line("W", REG_TEST_CTRL, 1, 1, PERFORMED_DELAY, 4)
+    script._line("R", REG_TEST_STATUS, TEST_RUNNING, TEST_RUNNING | TEST_DONE, 0)
+    script._line("R", REG_STATUS, STATUS_TESTING, STATUS_TESTING, 0)
+    script.poll(REG_TEST_STATUS, TEST_DONE, TEST_DONE, TEST_POLLS)
+    script._line("R", REG_TEST_STATUS, status, ALL, 0)
+    return status
+
+
+def one_window(script, source, slot):
+    set_live(script, [slot])
+    for _ in range(ROUNDS):
+        script.round(slot, source.next_round())
+    clear_live(script, [slot])
+    settle(script)
+
+
 def memory_test_with_fault(script, fault):
     status = script.block.memory_test(fault)
     script.lines.append(f"# memory test, planted fault: SRAM {fault}")
@@ -351,17 +382,28 @@
     script.beat(0, 0, sources[0].next_round())
     script.beat(0, 0, 0)
     script.core_reset(48)
+    script.apb_write(REG_CUBE_LAT, 0)
     script.apb_read(REG_ID)
     script.apb_read(REG_CTRL)
     script.apb_read(REG_LIVE0)
     script.apb_read(REG_WINDOWS)
+    script.cube_latency_range()
 
-    # the same slots again, from zero frames
+    # The same slots again, from zero frames. CUBE_LAT is cleared while the
+    # cubes of the first windows are decoded, and the second windows follow.
     sources = patches(slots, 5)
     set_live(script, slots)
-    for _ in range(10):
+    for number in range(17):
+        if number == 9:
+            script.apb_write(REG_CUBE_LAT, 0)
         full_load_pass(script, sources, slots)
     settle(script)
+    script.cube_latency_range()
+
+    # a clear with no cube since
+    script.apb_write(REG_CUBE_LAT, 0xFFFFFFFF)
+    script.idle(200)
+    script.cube_latency_range()
 
     # reset with every tile idle, an access in its first pclk cycle, then one more window
     script.core_reset(64)
@@ -379,8 +421,8 @@
     slots = range(16)
     sources = patches(slots, 6)
 
-    # a clean memory test, then a CTRL write cut by presetn while every slot is idle
-    script.memory_test(None)
+    # a clean memory test whose start presetn cuts, then a CTRL write cut the same way
+    memory_test_replayed(script)
     script.apb_read(REG_STATUS)
     cut_write(script, REG_CTRL, 2, 7)
     script.apb_write(REG_CTRL, script.block.radius)
@@ -406,7 +448,23 @@
     script.apb_write(REG_LIVE1, 0)
     for _ in range(4):
         full_load_pass(script, sources, slots)
+    clear_live(script, slots)
     settle(script)
+
+    # CUBE_LAT clears cut by presetn, which the APB side performs again, and
+    # one as the first access after presetn, each after a window
+    script.cube_latency_range()
+    script.apb_write(REG_CUBE_LAT, 0, cut=(PERFORMED_DELAY, 4))
+    script.cube_latency_range()
+    one_window(script, sources[5], 5)
+    script.cube_latency_range()
+    script.apb_write(REG_CUBE_LAT, 0, cut=(0, 4))
+    script.cube_latency_range()
+    one_window(script, sources[6], 6)
+    script.cube_latency_range()
+    script.apb_reset(3)
+    script.apb_write(REG_CUBE_LAT, 0)
+    script.cube_latency_range()
     return script
 
 
