module frame #(
  parameter int CUBE_EDGE = 8,
  localparam int L = CUBE_EDGE,
  localparam int WIDTH = 4 * L,
  localparam int HEIGHT = 2 * L,
  localparam int X_EDGES = L * WIDTH,
  localparam int Y_EDGES = 2 * L * HEIGHT,
  localparam int EAST_EDGES = (L / 2 + 1) / 2
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  start,
  input  logic [5:0]            start_slot,
  input  logic                  start_half,
  input  logic                  start_first,
  input  logic [2:0]            start_sequence,
  input  logic [X_EDGES-1:0]    start_x_edges,
  input  logic [Y_EDGES-1:0]    start_y_edges,
  input  logic [EAST_EDGES-1:0] start_east_edges,
  output logic                  start_accept,

  output logic [1:0]            read_valid,
  output logic [7:0]            read_addr,
  input  logic [1:0]            read_return,
  input  logic [1:0][63:0]      read_data,

  output logic                  carry_read_valid,
  output logic [3:0]            carry_index,
  output logic [7:0]            carry_read_addr,
  input  logic                  carry_read_grant,
  output logic                  carry_write_valid,
  output logic [7:0]            carry_write_addr,
  output logic [127:0]          carry_write_data,
  input  logic                  carry_write_grant,
  input  logic                  carry_return_valid,
  input  logic [127:0]          carry_return_data,
  output logic                  carry_done_valid,
  output logic [5:0]            carry_done_slot,

  output logic [3:0]            frame_ce,
  output logic                  frame_we,
  output logic [7:0]            frame_addr,
  output logic [63:0]           frame_wdata,
  input  logic [3:0][63:0]      frame_rdata,

  input  logic                  output_space,
  output logic                  beat_valid,
  output logic [127:0]          beat_data,
  output logic                  beat_last,

  output logic [5:0]            slot,
  output logic                  busy,
  output logic                  clock_enable
);

  localparam int SPINE = 512;

  logic                half;
  logic                first;
  logic [2:0]          sequence_number;

  logic [1023:0]       edges;
  logic [1023:0]       edges_next;
  logic [3:0][127:0]   carry_mask;
  logic [3:0][127:0]   carry_mask_next;

  logic [5:0]          record_issued;
  logic [5:0]          record_received;
  logic [5:0]          record_applied;
  logic                record_valid;
  logic [4:0]          record_index;
  logic                word_valid;
  logic [63:0]         word;
  logic [3:0][7:0]     word_select;

  logic                storing;
  logic [4:0]          old_issued;
  logic [4:0]          stored;
  logic                old_read;
  logic                store;
  logic                old_issued_1;
  logic                old_issued_2;
  logic                old_valid;
  logic [63:0]         old_word;
  logic [63:0]         new_word;
  logic [63:0]         held_word;
  logic [1:0]          frame_sram;

  logic [2:0]          carry_issued;
  logic [2:0]          carry_received;
  logic [2:0]          carry_written;
  logic                finished_valid;

  assign start_accept = !busy;

  always_ff @(posedge clk) begin
    if (start && !busy) begin
      slot <= start_slot;
      half <= start_half;
      first <= start_first;
      sequence_number <= start_sequence;
    end
  end

  // record reads, carry words (index 3) first
  function automatic logic [1:0] word_index(input logic [1:0] group);
    return group == 2'd0 ? 2'd3 : group - 2'd1;
  endfunction

  assign read_valid = busy && record_issued != 6'd32 ? (sequence_number[0] ? 2'b10 : 2'b01) : 2'b00;
  assign read_addr = {sequence_number[2:1], 1'b0, word_index(record_issued[4:3]), record_issued[2:0]};
  assign record_valid = sequence_number[0] ? read_return[1] : read_return[0];
  assign record_index = {word_index(record_received[4:3]), record_received[2:0]};

  // The word is registered with a one-hot select of its tile and index, so
  // no counter decode fans out to the thousand accumulator bits.
  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end
    else begin
      word_valid <= record_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (record_valid) begin
      word <= sequence_number[0] ? read_data[1] : read_data[0];
      word_select <= 32'd1 << record_index;
    end
  end

  // carry read-modify-write of round 7, once the carry words are in
  assign carry_index = slot[5:2];
  assign carry_read_valid = busy && record_applied >= 6'd8 && carry_issued != 3'd4;
  assign carry_read_addr = {slot[1:0], half, 3'd7, carry_issued[1:0]};
  assign carry_write_valid = busy && carry_written != carry_received;
  assign carry_write_addr = {slot[1:0], half, 3'd7, carry_written[1:0]};
  assign carry_write_data = carry_mask[carry_written[1:0]];
  assign carry_done_slot = slot;

  // frame read-modify-write, one word at a time, once the edge set is whole
  // and the output can take the whole frame
  assign frame_sram = slot[5:4];
  assign store = storing && stored != 5'd16 && (first || old_valid);
  assign old_read = storing && !first && old_issued != 5'd16 && !store;
  assign new_word = edges[stored[3:0]*64 +: 64] ^ (first ? 64'd0 : old_word);

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_ce <= 4'd0;
      frame_we <= 1'b0;
    end
    else begin
      frame_ce <= (old_read || store) ? 4'd1 << frame_sram : 4'd0;
      frame_we <= store;
    end
  end

  always_ff @(posedge clk) begin
    if (old_read) begin
      frame_addr <= {slot[3:0], old_issued[3:0]};
    end
    else if (store) begin
      frame_addr <= {slot[3:0], stored[3:0]};
      frame_wdata <= new_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      old_issued_1 <= 1'b0;
      old_issued_2 <= 1'b0;
      old_valid <= 1'b0;
    end
    else begin
      old_issued_1 <= old_read;
      old_issued_2 <= old_issued_1;
      old_valid <= old_issued_2;
    end
  end

  always_ff @(posedge clk) begin
    if (old_issued_2) begin
      old_word <= frame_rdata[frame_sram];
    end
  end

  // updated frame toward the output, two words a beat
  always_ff @(posedge clk) begin
    if (store && !stored[0]) begin
      held_word <= new_word;
    end
  end

  assign beat_valid = store && stored[0];
  assign beat_data = {new_word, held_word};
  assign beat_last = stored == 5'd15;

  // counters
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      storing <= 1'b0;
      record_issued <= 6'd0;
      record_received <= 6'd0;
      record_applied <= 6'd0;
      old_issued <= 5'd0;
      stored <= 5'd0;
      carry_issued <= 3'd0;
      carry_received <= 3'd0;
      carry_written <= 3'd0;
    end
    else if (start && !busy) begin
      busy <= 1'b1;
      storing <= 1'b0;
      record_issued <= 6'd0;
      record_received <= 6'd0;
      record_applied <= 6'd0;
      old_issued <= 5'd0;
      stored <= 5'd0;
      carry_issued <= 3'd0;
      carry_received <= 3'd0;
      carry_written <= 3'd0;
    end
    else begin
      if (read_valid != 2'b00) begin
        record_issued <= record_issued + 6'd1;
      end
      if (record_valid) begin
        record_received <= record_received + 6'd1;
      end
      if (word_valid) begin
        record_applied <= record_applied + 6'd1;
      end
      if (busy && !storing && record_applied == 6'd32 && output_space) begin
        storing <= 1'b1;
      end
      if (old_read) begin
        old_issued <= old_issued + 5'd1;
      end
      if (store) begin
        stored <= stored + 5'd1;
      end
      if (carry_read_valid && carry_read_grant) begin
        carry_issued <= carry_issued + 3'd1;
      end
      if (carry_return_valid) begin
        carry_received <= carry_received + 3'd1;
      end
      if (carry_write_valid && carry_write_grant) begin
        carry_written <= carry_written + 3'd1;
      end
      if (finished_valid) begin
        busy <= 1'b0;
        storing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      carry_done_valid <= 1'b0;
      finished_valid <= 1'b0;
    end
    else begin
      carry_done_valid <= carry_write_valid && carry_write_grant && carry_written == 3'd3;
      finished_valid <= busy && !finished_valid && stored == 5'd16 && carry_written == 3'd4;
    end
  end

  // window edge set and carry mask
  always_comb begin
    edges_next = edges;
    carry_mask_next = carry_mask;

    for (int tile = 0; tile < 8; tile++) begin
      for (int y = 0; y < L; y++) begin
        int row;
        row = tile >= 4 ? L + y : L - 1 - y;
        for (int x = 0; x < L; x++) begin
          int check;
          check = row * WIDTH + (tile % 4) * L + x;
          edges_next[check] = edges[check] ^ (word[y * L + x] && word_valid && word_select[0][tile]);
          if (tile >= 4) begin
            edges_next[SPINE + (L + y) * WIDTH + (tile % 4) * L + x] = edges[SPINE + (L + y) * WIDTH + (tile % 4) * L + x]
                ^ (word[y * L + x] && word_valid && word_select[1][tile]);
          end
          else if (y != 0) begin
            edges_next[SPINE + (L - y) * WIDTH + (tile % 4) * L + x] = edges[SPINE + (L - y) * WIDTH + (tile % 4) * L + x]
                ^ (word[y * L + x] && word_valid && word_select[1][tile]);
          end
          if (word_valid && word_select[3][tile]) begin
            carry_mask_next[check / 128][check % 128] = word[y * L + x];
          end
        end
        if (tile % 4 == 3) begin
          edges_next[SPINE + row] = edges[SPINE + row] ^ (word[y] && word_valid && word_select[2][tile]);
        end
      end
    end

    if (carry_return_valid) begin
      carry_mask_next[carry_received[1:0]] = carry_mask[carry_received[1:0]] ^ carry_return_data;
    end
  end

  // Only frame bits that carry an edge are registered, the others are zero.
  // Coarse edges start the set.
  function automatic bit carries_edge(input int position);
    int row;
    int column;
    row = (position % SPINE) / WIDTH;
    column = (position % SPINE) % WIDTH;
    if (position < SPINE) begin
      return row < HEIGHT;
    end
    return (row >= 1 && row < HEIGHT) || (row == 0 && column < HEIGHT);
  endfunction

  function automatic bit coarse_edge(input int position, input logic [X_EDGES-1:0] x_edges,
                                     input logic [Y_EDGES-1:0] y_edges, input logic [EAST_EDGES-1:0] east_edges);
    int row;
    int column;
    row = (position % SPINE) / WIDTH;
    column = (position % SPINE) % WIDTH;
    if (position < SPINE) begin
      return row % 2 == 0 ? x_edges[(row / 2) * WIDTH + column] : 1'b0;
    end
    if (row == 0) begin
      return column % 8 == 0 && column / 8 < EAST_EDGES ? east_edges[column / 8] : 1'b0;
    end
    return column % 2 == 0 ? y_edges[(column / 2) * HEIGHT + row] : 1'b0;
  endfunction

  for (genvar position = 0; position < 1024; position++) begin : g_edge
    if (carries_edge(position)) begin : g_used
      always_ff @(posedge clk) begin
        if (start && !busy) begin
          edges[position] <= coarse_edge(position, start_x_edges, start_y_edges, start_east_edges);
        end
        else begin
          edges[position] <= edges_next[position];
        end
      end
    end
    else begin : g_unused
      assign edges[position] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start && !busy) begin
      carry_mask <= '0;
    end
    else begin
      carry_mask <= carry_mask_next;
    end
  end

  assign clock_enable = busy || start || carry_done_valid || finished_valid;

endmodule
