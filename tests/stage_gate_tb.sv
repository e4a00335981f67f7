`timescale 1ns/1ps

module stage_gate_tb;

  localparam int STAGES = 10;
  localparam int TILES = 8;
  localparam int GATES = STAGES + TILES;

  // Closing bounds in rising clk edges. After a reset they count from rst_n
  // rising, and after a correction beat from the edge that takes it, that
  // edge included. A gate that has closed after a reset may open again only
  // while an APB access is under way, or up to APB_CYCLES after it.
  localparam int unsigned STAGE_RESET_CYCLES = 7;
  localparam int unsigned TILE_RESET_CYCLES = 9;
  localparam int unsigned DRAIN_CYCLES = 2;
  localparam int unsigned APB_CYCLES = 0;

  localparam int unsigned NEVER = 32'hffff_ffff;

  rgd_tb u_bench ();

  logic [GATES-1:0] enable;

  assign enable[0] = u_bench.dut.u_clk_rst.u_gate_input.enable;
  assign enable[1] = u_bench.dut.u_clk_rst.u_gate_load.enable;
  assign enable[2] = u_bench.dut.u_clk_rst.u_gate_sched.enable;
  assign enable[3] = u_bench.dut.u_clk_rst.u_gate_collect.enable;
  assign enable[4] = u_bench.dut.u_clk_rst.u_gate_coarse.enable;
  assign enable[5] = u_bench.dut.u_clk_rst.u_gate_frame.enable;
  assign enable[6] = u_bench.dut.u_clk_rst.u_gate_output.enable;
  assign enable[7] = u_bench.dut.u_clk_rst.u_gate_chain.enable;
  assign enable[8] = u_bench.dut.u_clk_rst.u_gate_record.enable;
  assign enable[9] = u_bench.dut.u_clk_rst.u_gate_test.enable;
  assign enable[10] = u_bench.dut.u_tile_0.u_control.gate_enable;
  assign enable[11] = u_bench.dut.u_tile_1.u_control.gate_enable;
  assign enable[12] = u_bench.dut.u_tile_2.u_control.gate_enable;
  assign enable[13] = u_bench.dut.u_tile_3.u_control.gate_enable;
  assign enable[14] = u_bench.dut.u_tile_4.u_control.gate_enable;
  assign enable[15] = u_bench.dut.u_tile_5.u_control.gate_enable;
  assign enable[16] = u_bench.dut.u_tile_6.u_control.gate_enable;
  assign enable[17] = u_bench.dut.u_tile_7.u_control.gate_enable;

  function automatic string gate_name(input int gate);
    string stage_names [STAGES] = '{"input", "load", "sched", "collect", "coarse", "frame", "output", "chain",
                                    "record", "test"};
    if (gate < STAGES) begin
      return {"stage gate ", stage_names[gate]};
    end
    return $sformatf("tile %0d root gate", gate - STAGES);
  endfunction

  function automatic int unsigned reset_bound(input int gate);
    return gate < STAGES ? STAGE_RESET_CYCLES : TILE_RESET_CYCLES;
  endfunction

  int unsigned breaches = 0;

  function automatic void breach(input string reason);
    breaches++;
    $display("STAGE GATE FAIL: %s", reason);
    $error("%s", reason);
  endfunction

  // sampled state
  logic             rst_n_seen = 1'b0;
  logic             pready_seen = 1'b0;
  logic [GATES-1:0] enable_seen = '1;
  int unsigned      closures [GATES] = '{default: 0};

  // APB accesses at the port
  int unsigned apb_since = NEVER;
  int unsigned apb_accesses = 0;
  int unsigned apb_openings [GATES] = '{default: 0};
  int unsigned apb_open_cycles [GATES] = '{default: 0};
  int unsigned apb_open_longest [GATES] = '{default: 0};
  int unsigned apb_after_worst = 0;

  // Reset stretch, from rst_n rising to the first syndrome beat. An APB
  // access does not end it, because none reaches a gate before the bounds
  // have passed.
  bit          reset_stretch = 1'b0;
  bit          reset_reported = 1'b0;
  int unsigned reset_count = 0;
  int unsigned reset_closed [GATES];
  bit          reset_overdue [GATES];
  bit          reset_reopened [GATES];
  int unsigned reset_worst [GATES] = '{default: 0};
  int unsigned resets_measured = 0;

  // Correction stretch, from a correction beat to the next one, a syndrome
  // beat, a core reset or the end of the run. It is judged only when it ends
  // with a core reset or the end of the run and the bench expects no further
  // frame, since queued frames and syndrome beats taken shortly before keep
  // gates open for work still under way. The bench takes the beat at the
  // same falling edge, so its queue is read one cycle later.
  bit          drain_stretch = 1'b0;
  bit          drain_last = 1'b0;
  int unsigned drain_count = 0;
  int unsigned drain_closed [GATES];
  bit          drain_overdue [GATES];
  int unsigned drain_worst [GATES] = '{default: 0};
  int unsigned drain_worst_all = 0;
  int unsigned drains_measured = 0;
  int unsigned correction_beats = 0;

  function automatic string closing_lines(input int first, input int last, input int unsigned counts [GATES],
                                          input string group, input string origin);
    bit same = 1'b1;
    string text = "";
    for (int gate = first; gate <= last; gate++) begin
      same &= counts[gate] == counts[first];
    end
    if (same) begin
      return $sformatf("%s closed %0d cycles after %s", group, counts[first], origin);
    end
    for (int gate = first; gate <= last; gate++) begin
      text = {text, $sformatf("%s%s closed %0d cycles after %s", gate == first ? "" : "\n", gate_name(gate),
                              counts[gate], origin)};
    end
    return text;
  endfunction

  function automatic void report_reset();
    resets_measured++;
    $display("%s", closing_lines(0, STAGES - 1, reset_closed, "stage gates", "rst_n rose"));
    $display("%s", closing_lines(STAGES, GATES - 1, reset_closed, "tile root gates", "rst_n rose"));
    for (int gate = 0; gate < GATES; gate++) begin
      if (reset_closed[gate] > reset_worst[gate]) begin
        reset_worst[gate] = reset_closed[gate];
      end
    end
  endfunction

  function automatic void end_drain(input string reason, input bit judged);
    int last_gate;
    bit complete;
    if (!drain_stretch) begin
      return;
    end
    drain_stretch = 1'b0;
    if (!judged || !drain_last) begin
      return;
    end
    complete = 1'b1;
    last_gate = 0;
    for (int gate = 0; gate < GATES; gate++) begin
      if (drain_overdue[gate]) begin
        breach($sformatf("%s still open %0d cycles after the last correction beat, up to %s, bound %0d",
                         gate_name(gate), drain_count, reason, DRAIN_CYCLES));
      end
      if (drain_closed[gate] == NEVER) begin
        complete = 1'b0;
      end
      else if (drain_closed[gate] >= drain_closed[last_gate]) begin
        last_gate = gate;
      end
    end
    if (complete) begin
      drains_measured++;
      $display("gates closed %0d cycles after the last correction beat, %s last", drain_closed[last_gate],
               gate_name(last_gate));
      for (int gate = 0; gate < GATES; gate++) begin
        if (drain_closed[gate] > drain_worst[gate]) begin
          drain_worst[gate] = drain_closed[gate];
        end
      end
      if (drain_closed[last_gate] > drain_worst_all) begin
        drain_worst_all = drain_closed[last_gate];
      end
    end
  endfunction

  // The enables are sampled at the falling edge, after the rising edge that
  // sets them and while the gates take them in.
  always @(negedge u_bench.clk) begin
    bit rising;
    bit all_closed;

    rising = rst_n_seen !== 1'b1 && u_bench.rst_n === 1'b1;
    rst_n_seen = u_bench.rst_n;

    // apb access under way, and clk cycles since the last one ended
    if (pready_seen !== 1'b1 && u_bench.apb_pready === 1'b1) begin
      apb_accesses++;
    end
    pready_seen = u_bench.apb_pready;
    if (u_bench.apb_psel === 1'b1) begin
      if (apb_since != 0 && reset_stretch && !reset_reported) begin
        $display("APB access began %0d cycles after rst_n rose, before every gate closed", reset_count);
      end
      apb_since = 0;
    end
    else if (apb_since != NEVER) begin
      apb_since++;
    end

    for (int gate = 0; gate < GATES; gate++) begin
      if (enable_seen[gate] !== 1'b0 && enable[gate] === 1'b0) begin
        closures[gate]++;
      end
    end

    // stretches
    if (u_bench.rst_n !== 1'b1) begin
      end_drain("a core reset", 1'b1);
      reset_stretch = 1'b0;
    end
    else begin
      if (rising) begin
        reset_stretch = 1'b1;
        reset_reported = 1'b0;
        reset_count = 0;
        reset_closed = '{default: NEVER};
        reset_overdue = '{default: 1'b0};
        reset_reopened = '{default: 1'b0};
      end
      else if (reset_stretch) begin
        reset_count++;
      end

      if (u_bench.corr_valid === 1'b1 && u_bench.corr_ready === 1'b1) begin
        correction_beats++;
        drain_stretch = 1'b1;
        drain_last = 1'b0;
        drain_count = 0;
        drain_closed = '{default: NEVER};
        drain_overdue = '{default: 1'b0};
      end
      else if (drain_stretch) begin
        drain_count++;
        if (drain_count == 1) begin
          drain_last = u_bench.expect_frame.size() == 0 && u_bench.beat_index == 0;
        end
      end

      if (u_bench.syn_valid === 1'b1) begin
        end_drain("a syndrome beat", 1'b0);
        if (reset_stretch && !reset_reported) begin
          $display("syndrome beat %0d cycles after rst_n rose, before every gate closed", reset_count);
        end
        reset_stretch = 1'b0;
      end
    end

    // closing after a reset, and opening again only for an APB access
    if (reset_stretch) begin
      all_closed = 1'b1;
      for (int gate = 0; gate < GATES; gate++) begin
        if (reset_closed[gate] == NEVER) begin
          if (enable[gate] === 1'b0) begin
            reset_closed[gate] = reset_count;
          end
          else begin
            all_closed = 1'b0;
            if (reset_count >= reset_bound(gate) && !reset_overdue[gate]) begin
              reset_overdue[gate] = 1'b1;
              breach($sformatf("%s still open %0d cycles after rst_n rose, bound %0d", gate_name(gate),
                               reset_count, reset_bound(gate)));
            end
          end
        end
        else if (enable[gate] !== 1'b0) begin
          if (enable_seen[gate] === 1'b0) begin
            if (apb_since <= APB_CYCLES) begin
              apb_openings[gate]++;
              if (apb_since > apb_after_worst) begin
                apb_after_worst = apb_since;
              end
            end
            else if (!reset_reopened[gate]) begin
              reset_reopened[gate] = 1'b1;
              breach($sformatf("%s opened %0d cycles after rst_n rose with no syndrome beat, %s", gate_name(gate),
                               reset_count, apb_since == NEVER ? "before any APB access" :
                               $sformatf("%0d cycles after the last APB access, bound %0d", apb_since, APB_CYCLES)));
            end
            apb_open_cycles[gate] = 0;
          end
          apb_open_cycles[gate]++;
          if (apb_open_cycles[gate] > apb_open_longest[gate]) begin
            apb_open_longest[gate] = apb_open_cycles[gate];
          end
        end
      end
      if (all_closed && !reset_reported) begin
        reset_reported = 1'b1;
        report_reset();
      end
    end

    // closing after the last correction beat
    if (drain_stretch) begin
      for (int gate = 0; gate < GATES; gate++) begin
        if (drain_closed[gate] == NEVER) begin
          if (enable[gate] === 1'b0) begin
            drain_closed[gate] = drain_count;
          end
          else if (drain_count >= DRAIN_CYCLES) begin
            drain_overdue[gate] = 1'b1;
          end
        end
      end
    end

    enable_seen = enable;
  end

  final begin
    end_drain("the end of the run", 1'b1);

    for (int gate = 0; gate < GATES; gate++) begin
      if (closures[gate] == 0) begin
        breach($sformatf("no closure of %s seen", gate_name(gate)));
      end
    end
    if (resets_measured == 0) begin
      breach("no reset after which every gate closed");
    end
    if (correction_beats > 0 && drains_measured == 0) begin
      breach("no stretch after the last correction beat in which every gate closed");
    end

    // figures over the run
    if (resets_measured > 0) begin
      $display("%s", closing_lines(0, STAGES - 1, reset_worst, "stage gates at worst", "rst_n rose"));
      $display("%s", closing_lines(STAGES, GATES - 1, reset_worst, "tile root gates at worst", "rst_n rose"));
    end
    if (drains_measured > 0) begin
      $display("gates closed at worst %0d cycles after the last correction beat, over %0d stretches",
               drain_worst_all, drains_measured);
      $display("%s", closing_lines(0, STAGES - 1, drain_worst, "stage gates at worst", "the last correction beat"));
      $display("%s", closing_lines(STAGES, GATES - 1, drain_worst, "tile root gates at worst",
                                   "the last correction beat"));
    end
    $display("APB accesses %0d", apb_accesses);
    for (int gate = 0; gate < GATES; gate++) begin
      if (apb_openings[gate] > 0) begin
        $display("%s opened %0d times for APB accesses, open at most %0d cycles", gate_name(gate),
                 apb_openings[gate], apb_open_longest[gate]);
      end
    end
    if (apb_after_worst == 0) begin
      $display("no gate opened after an APB access ended");
    end
    else begin
      $display("gates opened at most %0d cycles after an APB access ended", apb_after_worst);
    end

    if (breaches == 0) begin
      $display("STAGE GATE PASS");
    end
    else begin
      $display("STAGE GATE FAIL: %0d breaches", breaches);
    end
  end

endmodule
