module syn_in (
  input  logic         clk_always,
  input  logic         clk,
  input  logic         rst,

  input  logic         syn_valid,
  output logic         syn_ready,
  input  logic [127:0] syn_data,
  input  logic [5:0]   syn_slot,
  input  logic         syn_last,

  input  logic [63:0]  slot_live,
  input  logic [63:0]  slot_start,
  input  logic         test_running,

  input  logic         loaded_valid,
  input  logic [5:0]   loaded_slot,
  input  logic         loaded_half,

  output logic         window_valid,
  output logic [5:0]   window_slot,
  output logic         window_half,
  output logic         window_first,

  output logic         write_valid,
  output logic [3:0]   write_index,
  output logic [7:0]   write_addr,
  output logic [127:0] write_data,

  output logic [63:0]  slot_busy,
  output logic         storing,
  output logic         dropped,
  output logic         malformed,
  output logic         clock_enable
);

  logic [127:0]     skid_data [2];
  logic [5:0]       skid_slot [2];
  logic             skid_last [2];
  logic [1:0]       skid_count;
  logic             accept;
  logic [2:0]       ready_count;

  logic             head_valid;
  logic [127:0]     head_data;
  logic [5:0]       head_slot;
  logic             head_last;

  logic [1:0]       beat;
  logic             skipping;
  logic             round_open;
  logic             round_store;
  logic [5:0]       round_slot;
  logic             round_half;
  logic [2:0]       round_index;

  logic [63:0]      half;
  logic [63:0][2:0] next_round;
  logic [63:0]      first;
  logic [63:0][1:0] pending;

  logic             head_live;
  logic             head_half;
  logic [2:0]       head_round;
  logic [63:0]      blocked;
  logic             opening;
  logic             stall;
  logic             pop;
  logic             store_beat;
  logic             closing;
  logic             early_end;
  logic             overrun;
  logic             still_live;
  logic             round_done;
  logic             window_done;

  // port registers and skid buffer, always clocked, with the head in entry 0
  assign accept = syn_valid && syn_ready;
  assign head_valid = skid_count != 2'd0;
  assign head_data = skid_data[0];
  assign head_slot = skid_slot[0];
  assign head_last = skid_last[0];

  always_ff @(posedge clk_always) begin
    if (pop && skid_count == 2'd2) begin
      skid_data[0] <= skid_data[1];
      skid_slot[0] <= skid_slot[1];
      skid_last[0] <= skid_last[1];
    end
    else if (accept && (skid_count == 2'd0 || (pop && skid_count == 2'd1))) begin
      skid_data[0] <= syn_data;
      skid_slot[0] <= syn_slot;
      skid_last[0] <= syn_last;
    end
  end

  always_ff @(posedge clk_always) begin
    if (accept && skid_count != 2'd0) begin
      skid_data[1] <= syn_data;
      skid_slot[1] <= syn_slot;
      skid_last[1] <= syn_last;
    end
  end

  // Ready is computed as if a beat arrives whenever ready is high, so it
  // never depends on syn_valid and two entries are always enough.
  assign ready_count = 3'(skid_count) + 3'(syn_ready) - 3'(pop);

  always_ff @(posedge clk_always) begin
    if (rst) begin
      skid_count <= 2'd0;
      syn_ready <= 1'b0;
    end
    else begin
      skid_count <= skid_count + 2'(accept) - 2'(pop);
      syn_ready <= !test_running && ready_count <= 3'd1;
    end
  end

  // Every slot works out in parallel whether a round opening now would wait,
  // so the head needs a single lookup.
  for (genvar s = 0; s < 64; s++) begin : g_blocked
    assign blocked[s] = slot_live[s] && (pending[s][half[s]] || (next_round[s] == 3'd7 && pending[s][!half[s]]));
  end

  assign head_live = slot_live[head_slot];
  assign head_half = half[head_slot];
  assign head_round = next_round[head_slot];

  assign opening = beat == 2'd0 && !skipping;
  assign stall = opening && blocked[head_slot];
  assign pop = head_valid && !stall;

  // round end
  assign store_beat = pop && !skipping && (opening ? head_live : round_store);
  assign closing = head_valid && !skipping && beat == 2'd3 && head_last;
  assign early_end = pop && !skipping && beat != 2'd3 && head_last;
  assign overrun = head_valid && !skipping && beat == 2'd3 && !head_last;
  assign still_live = slot_live[round_slot];
  assign round_done = closing && round_store && still_live;
  assign window_done = round_done && round_index == 3'd7;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat <= 2'd0;
      skipping <= 1'b0;
    end
    else if (pop) begin
      if (skipping) begin
        skipping <= !head_last;
      end
      else begin
        beat <= (head_last || beat == 2'd3) ? 2'd0 : beat + 2'd1;
        skipping <= overrun;
      end
    end
  end

  // A stalled opening beat loads the same values again in the next cycle,
  // so these registers do not wait for the stall decision.
  always_ff @(posedge clk) begin
    if (rst) begin
      round_store <= 1'b0;
      round_slot <= 6'd0;
      round_half <= 1'b0;
      round_index <= 3'd0;
    end
    else if (head_valid && opening) begin
      round_store <= head_live;
      round_slot <= head_slot;
      round_half <= head_half;
      round_index <= head_round;
    end
  end

  assign round_open = beat != 2'd0 || skipping;

  // beat write into the window SRAM
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end
    else begin
      write_valid <= store_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (head_valid && !skipping) begin
      write_data <= head_data;
      if (opening) begin
        write_index <= head_slot[5:2];
        write_addr <= {head_slot[1:0], head_half, head_round, beat};
      end
      else begin
        write_index <= round_slot[5:2];
        write_addr <= {round_slot[1:0], round_half, round_index, beat};
      end
    end
  end

  // per-slot window state
  for (genvar s = 0; s < 64; s++) begin : g_slot
    logic here;

    assign here = round_done && round_slot == 6'(s);

    always_ff @(posedge clk) begin
      if (rst) begin
        half[s] <= 1'b0;
        next_round[s] <= 3'd0;
        first[s] <= 1'b1;
      end
      else if (slot_start[s]) begin
        half[s] <= 1'b0;
        next_round[s] <= 3'd0;
        first[s] <= 1'b1;
      end
      else if (here) begin
        next_round[s] <= round_index + 3'd1;
        if (round_index == 3'd7) begin
          half[s] <= !half[s];
          first[s] <= 1'b0;
        end
      end
    end

    // complete and not yet read by the loader
    for (genvar h = 0; h < 2; h++) begin : g_half
      always_ff @(posedge clk) begin
        if (rst) begin
          pending[s][h] <= 1'b0;
        end
        else if (slot_start[s]) begin
          pending[s][h] <= 1'b0;
        end
        else if (here && round_index == 3'd7 && round_half == 1'(h)) begin
          pending[s][h] <= 1'b1;
        end
        else if (loaded_valid && loaded_slot == 6'(s) && loaded_half == 1'(h)) begin
          pending[s][h] <= 1'b0;
        end
      end
    end

    assign slot_busy[s] = pending[s] != 2'd0 || (round_open && round_slot == 6'(s));
  end

  // window complete
  always_ff @(posedge clk) begin
    if (rst) begin
      window_valid <= 1'b0;
    end
    else begin
      window_valid <= window_done;
    end
  end

  always_ff @(posedge clk) begin
    if (window_done) begin
      window_slot <= round_slot;
      window_half <= round_half;
      window_first <= first[round_slot];
    end
  end

  // counter events
  always_ff @(posedge clk) begin
    if (rst) begin
      dropped <= 1'b0;
      malformed <= 1'b0;
    end
    else begin
      dropped <= closing && !(round_store && still_live);
      malformed <= early_end || overrun;
    end
  end

  assign storing = (round_open && round_store) || write_valid || window_valid;

  assign clock_enable = head_valid || write_valid || window_valid || dropped || malformed
                      || slot_start != 64'd0 || loaded_valid;

endmodule
