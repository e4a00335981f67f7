`timescale 1ns/1ps

module rgd_tb;

  localparam int COLUMNS = 32;
  localparam int ROWS = 16;
  localparam int RESET_CYCLES = 64;
  localparam int RESET_SETTLE_PCLK = 6;
  localparam int INITIAL_GRACE_CYCLES = 16;
  localparam int RESET_REACH_CYCLES = 4;
  localparam int BEAT_STALL_LIMIT = 20000;
  localparam int DRAIN_STALL_LIMIT = 20000;
  localparam int SETTLE_CYCLES = 300;
  localparam int APB_WAIT_LIMIT = 1000;
  localparam int RUN_CYCLE_LIMIT = 150000;
  localparam int CUBE_LATENCY_LIMIT = 96;
  localparam real ROUND_INTERVAL_LIMIT = 12.0;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam int CORE_CUT_MIN_PCLK = 4;

  localparam logic [11:0] ACTIVE = 12'h00c;
  localparam logic [11:0] CUBE_LAT = 12'h03c;

  // A patched copy's bench runs from the project's root, so the copy names
  // its own case folder with CASES.
`ifdef CASES
  `define RGD_TB_TEXT(words) `"words`"
  localparam string CASE_FOLDER = `RGD_TB_TEXT(`CASES);
`else
  localparam string CASE_FOLDER = "tests/cases";
`endif

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic         syn_valid = 1'b0;
  logic         syn_ready;
  logic [127:0] syn_data = '0;
  logic [5:0]   syn_slot = '0;
  logic         syn_last = 1'b0;

  logic         corr_valid;
  logic         corr_ready = 1'b1;
  logic [127:0] corr_data;
  logic [5:0]   corr_slot;
  logic         corr_last;

  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  rgd_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .syn_valid   (syn_valid),
    .syn_ready   (syn_ready),
    .syn_data    (syn_data),
    .syn_slot    (syn_slot),
    .syn_last    (syn_last),
    .corr_valid  (corr_valid),
    .corr_ready  (corr_ready),
    .corr_data   (corr_data),
    .corr_slot   (corr_slot),
    .corr_last   (corr_last),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // clocks
  real period_ns = 0.714;
  real drive_delay_ns = 0.1785;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("clk period %0.3f ns", period_ns);
    end
    drive_delay_ns = period_ns / 4.0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // pclk, offset from clk
  initial begin
    #3.137;
    forever begin
      #(PCLK_PERIOD_NS / 2.0);
      pclk = ~pclk;
    end
  end

  // run state
  string test_name = "";
  int unsigned cycle = 0;
  int unsigned pclk_cycle = 0;
  int unsigned reset_low_cycles = 0;
  int unsigned line_number = 0;
  bit started = 1'b0;
  bit core_checks = 1'b0;
  bit apb_checks = 1'b0;
  bit finished = 1'b0;

  realtime clk_rise_ns = 0.0;
  realtime pclk_rise_ns = 0.0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    clk_rise_ns = $realtime;
    reset_low_cycles <= rst_n === 1'b0 ? reset_low_cycles + 1 : 0;
  end

  always @(posedge pclk) begin
    pclk_cycle <= pclk_cycle + 1;
    pclk_rise_ns = $realtime;
  end

  // the caller waits here, so it does nothing more in the time step that $finish completes
  task automatic fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s: line %0d, cycle %0d: %s", test_name, line_number, cycle, reason);
      $error("%s", reason);
      $finish;
    end
    forever @(posedge clk);
  endtask

  // expected frames
  logic [5:0]    expect_slot [$];
  logic [1023:0] expect_frame [$];
  int unsigned   beat_index = 0;
  int unsigned   frames_received = 0;
  int unsigned   frames_since_reset = 0;
  int unsigned   last_correction_cycle = 0;

  // Latency of a frame, from the last accepted syndrome beat before its P line
  // to its first correction beat. The P line gives a low and a high bound and
  // a step, and the high bound grows by the step for each frame expected ahead
  // of this one when the P line is read. A low bound of -1 marks a frame with
  // no latency check.
  int            expect_latency_low [$];
  int            expect_latency_high [$];
  int unsigned   expect_latency_origin [$];
  int unsigned   expect_latency_ahead [$];
  int unsigned   last_syndrome_cycle = 0;
  int unsigned   latency_checks = 0;

  function automatic string edge_name(input int unsigned frame_bit);
    int unsigned offset;
    if (frame_bit < 512) begin
      return $sformatf("-x edge of (%0d,%0d)", frame_bit % COLUMNS, frame_bit / COLUMNS);
    end
    offset = frame_bit - 512;
    if (offset < ROWS) begin
      return $sformatf("east boundary edge of row %0d", offset);
    end
    if (offset < COLUMNS) begin
      return "unused bit";
    end
    return $sformatf("-y edge of (%0d,%0d)", offset % COLUMNS, offset / COLUMNS);
  endfunction

  function automatic string beat_difference(input logic [127:0] expected, input logic [127:0] received,
                                            input int unsigned beat);
    string text;
    int unsigned shown;
    text = "";
    shown = 0;
    for (int i = 0; i < 128; i++) begin
      if (expected[i] !== received[i] && shown < 6) begin
        text = {text, $sformatf(" bit %0d (%s) expected %b got %b;", 128 * beat + i,
                                edge_name(128 * beat + i), expected[i], received[i])};
        shown++;
      end
    end
    return text;
  endfunction

  task automatic take_correction_beat();
    logic [1023:0] frame;
    logic [127:0]  expected;
    int            latency;
    if (expect_frame.size() == 0) begin
      fail($sformatf("correction beat for slot %0d that no frame expects", corr_slot));
    end
    frame = expect_frame[0];
    expected = frame[128 * beat_index +: 128];
    if (beat_index == 0 && expect_latency_low[0] >= 0) begin
      latency = int'(cycle - expect_latency_origin[0]);
      $display("frame latency %0d cycles, slot %0d, %0d frames ahead", latency, expect_slot[0],
               expect_latency_ahead[0]);
      if (latency < expect_latency_low[0] || latency > expect_latency_high[0]) begin
        fail($sformatf("first beat of the frame of slot %0d %0d cycles after its last syndrome beat, with %0d frames ahead: expected %0d to %0d",
                       expect_slot[0], latency, expect_latency_ahead[0], expect_latency_low[0],
                       expect_latency_high[0]));
      end
      latency_checks++;
    end
    if (corr_slot !== expect_slot[0]) begin
      fail($sformatf("correction beat %0d: slot expected %0d got %0d", beat_index, expect_slot[0], corr_slot));
    end
    if (corr_last !== (beat_index == 7)) begin
      fail($sformatf("correction beat %0d of slot %0d: corr_last %b", beat_index, corr_slot, corr_last));
    end
    if (corr_data !== expected) begin
      fail($sformatf("correction beat %0d of slot %0d (frame %0d): expected %h got %h;%s", beat_index,
                     corr_slot, frames_received, expected, corr_data,
                     beat_difference(expected, corr_data, beat_index)));
    end
    last_correction_cycle = cycle;
    beat_index++;
    if (beat_index == 8) begin
      beat_index = 0;
      void'(expect_slot.pop_front());
      void'(expect_frame.pop_front());
      void'(expect_latency_low.pop_front());
      void'(expect_latency_high.pop_front());
      void'(expect_latency_origin.pop_front());
      void'(expect_latency_ahead.pop_front());
      frames_received++;
      frames_since_reset++;
    end
  endtask

  // throughput window
  bit          measuring = 1'b0;
  int unsigned round_position = 0;
  int unsigned rounds_measured = 0;
  int unsigned first_round_cycle = 0;
  int unsigned last_round_cycle = 0;

  task automatic note_syndrome_beat();
    last_syndrome_cycle = cycle;
    if (round_position == 0 && measuring) begin
      if (rounds_measured == 0) begin
        first_round_cycle = cycle;
      end
      last_round_cycle = cycle;
      rounds_measured++;
    end
    round_position = syn_last ? 0 : round_position + 1;
  endtask

  // a correction beat must stay unchanged until it is taken
  bit           corr_held = 1'b0;
  logic [127:0] held_data;
  logic [5:0]   held_slot;
  logic         held_last;

  task automatic check_correction_hold();
    if (corr_held && rst_n === 1'b1) begin
      if (corr_valid !== 1'b1 || corr_data !== held_data || corr_slot !== held_slot || corr_last !== held_last) begin
        fail($sformatf("correction beat of slot %0d changed before it was taken", held_slot));
      end
    end
    corr_held = rst_n === 1'b1 && corr_valid === 1'b1 && corr_ready !== 1'b1;
    held_data = corr_data;
    held_slot = corr_slot;
    held_last = corr_last;
  endtask

  // port monitor
  always @(negedge clk) begin
    if (started && !finished) begin
      if (core_checks) begin
        if ($isunknown(syn_ready)) begin
          fail("syn_ready unknown");
        end
        if ($isunknown(corr_valid)) begin
          fail("corr_valid unknown");
        end
      end
      // the reset reaches the ports through its synchronizer
      if (rst_n === 1'b0 && reset_low_cycles >= RESET_REACH_CYCLES && (core_checks || cycle >= INITIAL_GRACE_CYCLES)) begin
        if (corr_valid === 1'b1) begin
          fail("corr_valid high while rst_n is low");
        end
        if (syn_ready === 1'b1) begin
          fail("syn_ready high while rst_n is low");
        end
      end
      check_correction_hold();
      if (rst_n === 1'b1 && corr_valid === 1'b1 && corr_ready === 1'b1) begin
        take_correction_beat();
      end
      if (rst_n === 1'b1 && syn_valid === 1'b1 && syn_ready === 1'b1) begin
        note_syndrome_beat();
      end
      if (cycle > RUN_CYCLE_LIMIT) begin
        fail($sformatf("run longer than %0d cycles", RUN_CYCLE_LIMIT));
      end
    end
  end

  always @(negedge pclk) begin
    if (started && !finished) begin
      if (apb_checks && presetn === 1'b1 && $isunknown(apb_pready)) begin
        fail("apb_pready unknown");
      end
      if (apb_checks && presetn === 1'b0 && apb_pready === 1'b1) begin
        fail("apb_pready high while presetn is low");
      end
    end
  end

  // correction backpressure
  int unsigned hold_chance = 0;
  logic [15:0] lfsr = 16'hace1;

  always @(posedge clk) begin
    #(drive_delay_ns);
    lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    corr_ready = hold_chance == 0 || int'(lfsr[3:0]) >= hold_chance;
  end

  // Inputs change a quarter period after the clock edge and outputs are sampled at the falling edge, so no
  // input moves at an edge that the design samples.
  bit at_pclk = 1'b0;

  task automatic clk_step();
    @(posedge clk);
    #(drive_delay_ns);
  endtask

  task automatic pclk_step();
    @(posedge pclk);
    #(2.5);
  endtask

  task automatic align_clk();
    if (at_pclk) begin
      clk_step();
      at_pclk = 1'b0;
    end
  endtask

  task automatic align_pclk();
    if (!at_pclk) begin
      pclk_step();
      at_pclk = 1'b1;
    end
  endtask

  // syndrome stream
  task automatic send_beat(input logic [5:0] slot, input logic last, input logic [127:0] data);
    int unsigned waited;
    bit taken;
    align_clk();
    syn_valid = 1'b1;
    syn_slot = slot;
    syn_last = last;
    syn_data = data;
    waited = 0;
    taken = 1'b0;
    while (!taken) begin
      @(negedge clk);
      taken = syn_ready === 1'b1;
      clk_step();
      waited++;
      if (waited > BEAT_STALL_LIMIT) begin
        fail($sformatf("syndrome beat for slot %0d not taken in %0d cycles", slot, BEAT_STALL_LIMIT));
      end
    end
    syn_valid = 1'b0;
  endtask

  // The aimed beat is taken exactly aim_cycles clk cycles before the clk
  // cycle that holds the pclk edge at which the next APB access enters its
  // access phase. That edge is chosen clear of every clk edge, so the count
  // does not rest on the order of two edges at one time.
  int unsigned aim_cycles = 0;
  int unsigned aim_skip = 0;
  bit          aim_pending = 1'b0;
  bit          aim_access = 1'b0;
  int unsigned aim_edge = 0;

  task automatic clear_access_edge(input int unsigned lead, output int unsigned access_edge,
                                   output int unsigned access_cycle);
    real position;
    real phase;
    access_edge = pclk_cycle + 3;
    forever begin
      position = (pclk_rise_ns + PCLK_PERIOD_NS * real'(access_edge - pclk_cycle) - clk_rise_ns) / period_ns;
      phase = position - $floor(position);
      access_cycle = cycle + int'($floor(position));
      if (access_cycle > cycle + lead && phase > 0.125 && phase < 0.875) begin
        break;
      end
      access_edge++;
    end
  endtask

  task automatic send_aimed_beat(input logic [5:0] slot, input logic last, input logic [127:0] data);
    int unsigned access_edge;
    int unsigned access_cycle;
    align_clk();
    clear_access_edge(aim_cycles, access_edge, access_cycle);

    while (cycle < access_cycle - aim_cycles) begin
      clk_step();
    end
    syn_valid = 1'b1;
    syn_slot = slot;
    syn_last = last;
    syn_data = data;
    @(negedge clk);
    if (syn_ready !== 1'b1) begin
      fail($sformatf("aimed beat for slot %0d not taken in cycle %0d", slot, cycle));
    end
    clk_step();
    syn_valid = 1'b0;
    aim_access = 1'b1;
    aim_edge = access_edge;
    $display("aimed beat taken in cycle %0d, %0d cycles before the aimed access phase", access_cycle - aim_cycles,
             aim_cycles);
  endtask

  // The late beat is taken exactly late_cycles clk cycles after the clk cycle
  // that holds the pclk edge at which the next APB access enters its access
  // phase. Its own process drives it while the driver runs that access.
  int unsigned late_cycles = 0;
  bit          late_pending = 1'b0;
  bit          late_armed = 1'b0;
  bit          late_busy = 1'b0;
  int unsigned late_cycle = 0;
  logic [5:0]  late_slot = '0;
  logic        late_last = 1'b0;
  logic [127:0] late_data = '0;

  initial begin : late_driver
    forever begin
      wait (late_busy);
      if (cycle >= late_cycle) begin
        fail($sformatf("late beat for slot %0d due in cycle %0d, started in cycle %0d", late_slot, late_cycle, cycle));
      end
      while (cycle < late_cycle) begin
        clk_step();
      end
      syn_valid = 1'b1;
      syn_slot = late_slot;
      syn_last = late_last;
      syn_data = late_data;
      @(negedge clk);
      if (syn_ready !== 1'b1) begin
        fail($sformatf("late beat for slot %0d not taken in cycle %0d", late_slot, cycle));
      end
      clk_step();
      syn_valid = 1'b0;
      $display("late beat taken in cycle %0d, %0d cycles after the access phase", late_cycle, late_cycles);
      late_busy = 1'b0;
    end
  end

  task automatic idle(input int unsigned count);
    align_clk();
    syn_valid = 1'b0;
    repeat (count) clk_step();
  endtask

  // apb master
  bit access_cut = 1'b0;

  // A cut access has presetn, or rst_n where core_cut is set, fall
  // reset_delay pclk cycles into its access phase and rise reset_length pclk
  // cycles later.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output logic error,
                            input int unsigned reset_delay = 0, input int unsigned reset_length = 0,
                            input bit core_cut = 1'b0);
    int unsigned waited;
    int unsigned access_edge;
    int unsigned access_cycle;
    bit complete;

    // psel rises two pclk edges before the access phase that a late beat
    // follows or an aimed beat went before, and the accesses skipped on the
    // way to an aimed one run as usual
    if (late_armed) begin
      late_armed = 1'b0;
      align_clk();
      clear_access_edge(0, access_edge, access_cycle);
      late_cycle = access_cycle + late_cycles;
      late_busy = 1'b1;
      while (pclk_cycle + 2 < access_edge) begin
        pclk_step();
      end
      at_pclk = 1'b1;
    end
    else if (aim_access && aim_skip > 0) begin
      aim_skip--;
    end
    else if (aim_access) begin
      aim_access = 1'b0;
      if (pclk_cycle + 3 > aim_edge) begin
        fail($sformatf("apb access to %h starts after pclk edge %0d, too late for its aimed beat", address,
                       aim_edge - 3));
      end
      while (pclk_cycle + 2 < aim_edge) begin
        pclk_step();
      end
      at_pclk = 1'b1;
    end
    align_pclk();
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    pclk_step();
    apb_penable = 1'b1;

    waited = 0;
    complete = 1'b0;
    while (!complete) begin
      if (reset_length > 0 && waited == reset_delay) begin
        if (core_cut) begin
          clk_step();
          core_reset_assert();
        end
        else begin
          presetn = 1'b0;
        end
      end
      if (reset_length > 0 && waited == reset_delay + reset_length) begin
        if (core_cut) begin
          clk_step();
          rst_n = 1'b1;
        end
        else begin
          presetn = 1'b1;
        end
      end
      @(negedge pclk);
      complete = apb_pready === 1'b1;
      read_data = apb_prdata;
      error = apb_pslverr;
      pclk_step();
      waited++;
      if (waited > APB_WAIT_LIMIT) begin
        fail($sformatf("apb access to %h not ended in %0d pclk cycles", address, APB_WAIT_LIMIT));
      end
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    wait (!late_busy);
    access_cut = reset_length > 0 && waited > reset_delay;

    // an access that ended before the reset came still gets the reset
    if (reset_length > 0 && waited <= reset_delay) begin
      if (core_cut) begin
        clk_step();
        core_reset_assert();
        repeat (reset_length) pclk_step();
        clk_step();
        rst_n = 1'b1;
        at_pclk = 1'b0;
      end
      else begin
        presetn = 1'b0;
        repeat (reset_length) pclk_step();
        presetn = 1'b1;
      end
    end

    // a core reset outlasts the access that it ends
    else if (core_cut && waited <= reset_delay + reset_length) begin
      repeat (reset_delay + reset_length - waited) pclk_step();
      clk_step();
      rst_n = 1'b1;
      at_pclk = 1'b0;
    end
  endtask

  function automatic string register_name(input logic [11:0] address);
    return address == ACTIVE ? "ACTIVE" : $sformatf("%h", address);
  endfunction

  function automatic bit error_matches(input logic error, input int unsigned expected);
    return expected == 2 ? !$isunknown(error) : error === expected[0];
  endfunction

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input int unsigned expected_error,
                           input int unsigned reset_delay = 0, input int unsigned reset_length = 0,
                           input bit core_cut = 1'b0);
    logic [31:0] read_data;
    logic error;
    string cut_note = "";
    if (reset_length > 0) begin
      cut_note = core_cut ? " cut by rst_n" : " cut by presetn";
    end
    apb_access(1'b1, address, data, read_data, error, reset_delay, reset_length, core_cut);
    if (reset_length > 0 && !access_cut) begin
      fail($sformatf("apb write %h to %h ended before the reset%s fell", data, address, cut_note));
    end
    if (!error_matches(error, expected_error)) begin
      fail($sformatf("apb write %h to %s%s: pslverr expected %0d got %b", data, register_name(address), cut_note,
                     expected_error, error));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    apb_access(1'b0, address, '0, data, error);
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] data, input logic [31:0] mask,
                           input int unsigned expected_error);
    logic [31:0] read_data;
    logic error;
    apb_read(address, read_data, error);
    if (address == ACTIVE && error === 1'b0) begin
      $display("ACTIVE reads %h in cycle %0d", read_data, cycle);
    end
    if (!error_matches(error, expected_error)) begin
      fail($sformatf("apb read of %s: pslverr expected %0d got %b", register_name(address), expected_error, error));
    end
    if (error === 1'b0 && (read_data & mask) !== (data & mask)) begin
      fail($sformatf("apb read of %s: expected %h under mask %h, got %h", register_name(address), data, mask,
                     read_data));
    end
  endtask

  task automatic apb_poll(input logic [11:0] address, input logic [31:0] data, input logic [31:0] mask,
                          input int unsigned tries);
    logic [31:0] read_data;
    logic error;
    for (int unsigned i = 0; i < tries; i++) begin
      apb_read(address, read_data, error);
      if (error === 1'b0 && (read_data & mask) === (data & mask)) begin
        return;
      end
    end
    fail($sformatf("apb poll of %h: %h under mask %h not seen in %0d reads, last %h pslverr %b", address, data,
                   mask, tries, read_data, error));
  endtask

  // a write whose access is cut by an apb reset must take effect whole or not at all
  task automatic apb_write_across_reset(input logic [11:0] address, input logic [31:0] data,
                                        input logic [31:0] mask, input int unsigned reset_delay,
                                        input int unsigned reset_length);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] unused;
    logic error;
    apb_read(address, old_value, error);
    if (error !== 1'b0) begin
      fail($sformatf("apb read of %h before the cut write: pslverr %b", address, error));
    end
    apb_access(1'b1, address, data, unused, error, reset_delay, reset_length);
    if ($isunknown(error)) begin
      fail($sformatf("cut apb write to %h: pslverr unknown", address));
    end
    apb_read(address, new_value, error);
    if (error !== 1'b0) begin
      fail($sformatf("apb read of %h after the cut write: pslverr %b", address, error));
    end
    if ((new_value & mask) !== (old_value & mask) && (new_value & mask) !== (data & mask)) begin
      fail($sformatf("cut apb write of %h to %h: read %h, neither the old %h nor the new value", data, address,
                     new_value, old_value));
    end
  endtask

  // resets
  task automatic core_reset_assert();
    rst_n = 1'b0;
    expect_slot.delete();
    expect_frame.delete();
    expect_latency_low.delete();
    expect_latency_high.delete();
    expect_latency_origin.delete();
    expect_latency_ahead.delete();
    beat_index = 0;
    round_position = 0;
    frames_since_reset = 0;
  endtask

  task automatic core_reset(input int unsigned length);
    int unsigned pclk_start;
    if (length < 40) begin
      fail($sformatf("core reset of %0d cycles is shorter than 40", length));
    end
    align_clk();
    syn_valid = 1'b0;
    core_reset_assert();
    pclk_start = pclk_cycle;
    repeat (length) clk_step();

    // rst_n must also cover three pclk cycles
    while (pclk_cycle - pclk_start < 4) begin
      clk_step();
    end
    rst_n = 1'b1;
  endtask

  // both resets, released as at power-on
  task automatic reset_both();
    int unsigned pclk_start;
    align_clk();
    core_reset_assert();
    presetn = 1'b0;
    pclk_start = pclk_cycle;
    repeat (RESET_CYCLES) clk_step();
    while (pclk_cycle - pclk_start < 4) begin
      clk_step();
    end
    rst_n = 1'b1;
    core_checks = 1'b1;
    pclk_step();
    presetn = 1'b1;
    apb_checks = 1'b1;
    at_pclk = 1'b1;

    // an access in the first four pclk cycles after rst_n rises may be refused
    repeat (RESET_SETTLE_PCLK) pclk_step();
  endtask

  task automatic apb_reset(input int unsigned length);
    if (length < 3) begin
      fail($sformatf("apb reset of %0d pclk cycles is shorter than 3", length));
    end
    align_pclk();
    presetn = 1'b0;
    repeat (length) pclk_step();
    presetn = 1'b1;
  endtask

  // waits and figures
  task automatic drain();
    int unsigned start;
    align_clk();
    start = cycle;
    while (expect_frame.size() != 0 || beat_index != 0) begin
      clk_step();
      if (cycle - (last_correction_cycle > start ? last_correction_cycle : start) > DRAIN_STALL_LIMIT) begin
        fail($sformatf("%0d expected frames not received, no correction beat for %0d cycles",
                       expect_frame.size(), DRAIN_STALL_LIMIT));
      end
    end
  endtask

  task automatic measure_end();
    real interval;
    align_clk();
    measuring = 1'b0;
    if (rounds_measured < 2) begin
      fail($sformatf("only %0d rounds accepted in the measurement window", rounds_measured));
    end
    interval = real'(last_round_cycle - first_round_cycle) / real'(rounds_measured - 1);
    $display("FIGURE round_interval_cycles %0.2f", interval);
    $display("FIGURE measure_end_ns %0.0f", $realtime);
    if (interval > ROUND_INTERVAL_LIMIT) begin
      fail($sformatf("round interval %0.2f cycles over %0d rounds exceeds %0.0f", interval, rounds_measured,
                     ROUND_INTERVAL_LIMIT));
    end
  endtask

  task automatic cube_latency();
    logic [31:0] value;
    logic error;
    apb_read(CUBE_LAT, value, error);
    if (error !== 1'b0) begin
      fail($sformatf("CUBE_LAT read: pslverr %b", error));
    end
    $display("FIGURE cube_latency_cycles %0d", value[7:0]);
    if (value[7:0] > CUBE_LATENCY_LIMIT) begin
      fail($sformatf("cube latency %0d cycles exceeds %0d", value[7:0], CUBE_LATENCY_LIMIT));
    end
    if (value[7:0] == 0 && frames_since_reset > 0) begin
      fail($sformatf("CUBE_LAT reads 0 after %0d frames", frames_since_reset));
    end
  endtask

  task automatic cube_latency_range(input int unsigned low, input int unsigned high);
    logic [31:0] value;
    logic error;
    apb_read(CUBE_LAT, value, error);
    if (error !== 1'b0) begin
      fail($sformatf("CUBE_LAT read: pslverr %b", error));
    end
    if ($isunknown(value) || value[31:8] != 0) begin
      fail($sformatf("CUBE_LAT reads %h", value));
    end
    $display("CUBE_LAT %0d cycles", value);
    if (value > CUBE_LATENCY_LIMIT) begin
      fail($sformatf("cube latency %0d cycles exceeds %0d", value, CUBE_LATENCY_LIMIT));
    end
    if (value < low || value > high) begin
      fail($sformatf("CUBE_LAT reads %0d, expected %0d to %0d", value, low, high));
    end
  endtask

  // branches on DROPPED
  localparam logic [11:0] DROPPED = 12'h030;
  logic [31:0] dropped_mark = '0;
  bit          branch_open = 1'b0;
  byte         skip_to = 0;
  int unsigned branch_taken [2] = '{0, 0};

  task automatic read_dropped(output logic [31:0] value);
    logic error;
    apb_read(DROPPED, value, error);
    if (error !== 1'b0 || $isunknown(value)) begin
      fail($sformatf("DROPPED read: %h, pslverr %b", value, error));
    end
  endtask

  // The first block runs if DROPPED moved by first since its mark and the
  // second if by second. The second block follows an O line and ends at H.
  task automatic branch_on_dropped(input logic [31:0] first, input logic [31:0] second);
    logic [31:0] value;
    int unsigned block;
    read_dropped(value);
    value = value - dropped_mark;
    if (value == first) begin
      block = 0;
      skip_to = 0;
    end
    else if (value == second) begin
      block = 1;
      skip_to = "O";
    end
    else begin
      fail($sformatf("DROPPED moved by %0d since its mark, expected %0d or %0d", value, first, second));
    end
    branch_taken[block]++;
    branch_open = 1'b1;
    $display("DROPPED moved by %0d, block %0d taken", value, block + 1);
  endtask

  task automatic check_branches(input int unsigned least);
    $display("blocks taken %0d and %0d times", branch_taken[0], branch_taken[1]);
    if (branch_taken[0] < least || branch_taken[1] < least) begin
      fail($sformatf("blocks taken %0d and %0d times since the last check, expected each at least %0d",
                     branch_taken[0], branch_taken[1], least));
    end
    branch_taken = '{0, 0};
  endtask

  // case file
  initial begin : driver
    string path;
    string line;
    int fd;
    int fields;
    logic [1023:0] frame;
    logic [127:0] data;
    logic [31:0] word;
    logic [31:0] mask;
    logic [31:0] number;
    logic [31:0] length;
    logic [31:0] delay;
    logic [31:0] port;
    logic [11:0] address;
    logic [5:0] slot;
    logic last;
    string next_name;

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
    end
    path = {CASE_FOLDER, "/", test_name, ".txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path});
    end

    // +next names a case file that runs after this one, from both resets
    if (!$value$plusargs("next=%s", next_name)) begin
      next_name = "";
    end

    started = 1'b1;
    reset_both();

    while (!finished) begin
      if ($fgets(line, fd) == 0) begin
        fail({"case file ended without E: ", path});
      end
      line_number++;
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") begin
        continue;
      end

      // lines of a block not taken
      if (skip_to != 0) begin
        if (line[0] == skip_to) begin
          branch_open = skip_to == "O";
          skip_to = 0;
        end
        continue;
      end

      case (line[0])
        "B": begin
          fields = $sscanf(line, "B %h %h %h", slot, last, data);
          if (fields != 3) fail({"bad line: ", line});
          if (late_pending) begin
            late_pending = 1'b0;
            late_armed = 1'b1;
            late_slot = slot;
            late_last = last;
            late_data = data;
          end
          else if (late_armed) begin
            fail({"beat while a late beat waits for its access: ", line});
          end
          else if (aim_pending) begin
            aim_pending = 1'b0;
            send_aimed_beat(slot, last, data);
          end
          else begin
            send_beat(slot, last, data);
          end
        end
        "A": begin
          // an optional count of accesses that run before the aimed one
          fields = $sscanf(line, "A %h %h", length, number);
          if (fields != 2) begin
            fields = $sscanf(line, "A %h", length);
            if (fields != 1) fail({"bad line: ", line});
            number = 0;
          end
          aim_cycles = length;
          aim_skip = number;
          aim_pending = 1'b1;
        end
        "T": begin
          fields = $sscanf(line, "T %h", length);
          if (fields != 1 || aim_pending || aim_access || late_pending || late_armed) fail({"bad line: ", line});
          late_cycles = length;
          late_pending = 1'b1;
        end
        "D": begin
          read_dropped(dropped_mark);
        end
        "J": begin
          fields = $sscanf(line, "J %h %h", number, length);
          if (fields != 2 || number == length || branch_open) fail({"bad line: ", line});
          branch_on_dropped(number, length);
        end
        "O": begin
          if (!branch_open) fail({"O line outside a branch: ", line});
          skip_to = "H";
        end
        "H": begin
          if (!branch_open) fail({"H line outside a branch: ", line});
          branch_open = 1'b0;
        end
        "V": begin
          fields = $sscanf(line, "V %h", number);
          if (fields != 1 || branch_open) fail({"bad line: ", line});
          check_branches(number);
        end
        "F": begin
          fields = $sscanf(line, "F %h %h", slot, frame);
          if (fields != 2) fail({"bad line: ", line});
          expect_slot.push_back(slot);
          expect_frame.push_back(frame);
          expect_latency_low.push_back(-1);
          expect_latency_high.push_back(-1);
          expect_latency_origin.push_back(0);
          expect_latency_ahead.push_back(0);
        end
        "I": begin
          fields = $sscanf(line, "I %h", length);
          if (fields != 1) fail({"bad line: ", line});
          idle(length);
        end
        "W": begin
          // an optional delay and length cut the write with presetn, or with rst_n where a sixth field is 1
          fields = $sscanf(line, "W %h %h %h %h %h %h", address, word, number, delay, length, port);
          if (fields == 6) begin
            if (port > 1 || length < (port == 1 ? CORE_CUT_MIN_PCLK : 3)) fail({"bad line: ", line});
            apb_write(address, word, number, delay, length, port == 1);
          end
          else begin
            fields = $sscanf(line, "W %h %h %h %h %h", address, word, number, delay, length);
            if (fields == 5) begin
              if (length < 3) fail({"bad line: ", line});
              apb_write(address, word, number, delay, length);
            end
            else begin
              fields = $sscanf(line, "W %h %h %h", address, word, number);
              if (fields != 3) fail({"bad line: ", line});
              apb_write(address, word, number);
            end
          end
        end
        "R": begin
          fields = $sscanf(line, "R %h %h %h %h", address, word, mask, number);
          if (fields != 4) fail({"bad line: ", line});
          apb_check(address, word, mask, number);
        end
        "U": begin
          fields = $sscanf(line, "U %h %h %h %h", address, word, mask, number);
          if (fields != 4) fail({"bad line: ", line});
          apb_poll(address, word, mask, number);
        end
        "Z": begin
          fields = $sscanf(line, "Z %h %h %h %h %h", address, word, mask, number, length);
          if (fields != 5) fail({"bad line: ", line});
          apb_write_across_reset(address, word, mask, number, length);
        end
        "P": begin
          fields = $sscanf(line, "P %h %h %h", number, length, word);
          if (fields != 3 || number > length) fail({"bad line: ", line});
          if (expect_frame.size() == 0) fail({"latency bounds with no expected frame: ", line});
          expect_latency_low[expect_latency_low.size() - 1] = int'(number);
          expect_latency_high[expect_latency_high.size() - 1] = int'(length + word * (expect_frame.size() - 1));
          expect_latency_origin[expect_latency_origin.size() - 1] = last_syndrome_cycle;
          expect_latency_ahead[expect_latency_ahead.size() - 1] = expect_frame.size() - 1;
        end
        "Q": begin
          drain();
        end
        "X": begin
          fields = $sscanf(line, "X %h", length);
          if (fields != 1) fail({"bad line: ", line});
          core_reset(length);
        end
        "Y": begin
          fields = $sscanf(line, "Y %h", length);
          if (fields != 1) fail({"bad line: ", line});
          apb_reset(length);
        end
        "K": begin
          fields = $sscanf(line, "K %h", number);
          if (fields != 1 || number > 16) fail({"bad line: ", line});
          hold_chance = number;
        end
        "M": begin
          align_clk();
          measuring = 1'b1;
          rounds_measured = 0;
          $display("FIGURE measure_start_ns %0.0f", $realtime);
        end
        "N": begin
          measure_end();
        end
        "L": begin
          cube_latency();
        end
        "C": begin
          fields = $sscanf(line, "C %h %h", number, length);
          if (fields != 2 || number > length) fail({"bad line: ", line});
          cube_latency_range(number, length);
        end
        "E": begin
          align_clk();
          if (expect_frame.size() != 0 || beat_index != 0) begin
            fail($sformatf("%0d frames still expected at the end of the run", expect_frame.size()));
          end

          // give a stray frame time to show
          repeat (SETTLE_CYCLES) clk_step();
          if (next_name != "") begin
            $display("case file %s passed in cycle %0d", test_name, cycle);
            $fclose(fd);
            test_name = next_name;
            next_name = "";
            path = {CASE_FOLDER, "/", test_name, ".txt"};
            fd = $fopen(path, "r");
            if (fd == 0) begin
              fail({"cannot open ", path});
            end
            line_number = 0;
            hold_chance = 0;
            branch_taken = '{0, 0};
            reset_both();
            continue;
          end
          $display("FIGURE cycles %0d", cycle);
          $display("frames received %0d", frames_received);
          $display("frame latencies checked %0d", latency_checks);
          finished = 1'b1;
          $display("BENCH PASS");
          $finish;
        end
        default: begin
          fail({"unknown command: ", line});
        end
      endcase
    end
  end

endmodule
