module loader #(
  parameter int CUBE_EDGE = 8
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             start,
  input  logic [5:0]       start_slot,
  input  logic             start_half,
  input  logic             start_first,
  output logic             busy,
  output logic             done,

  output logic             read_valid,
  output logic [3:0]       read_index,
  output logic [7:0]       read_addr,
  input  logic             read_grant,
  input  logic             return_valid,
  input  logic [127:0]     return_data,

  output logic             loaded_valid,
  output logic [5:0]       loaded_slot,
  output logic             loaded_half,

  output logic [7:0]       ld_valid,
  output logic [7:0][63:0] ld_data,
  output logic             ld_last,
  input  logic [7:0]       ld_ready,

  output logic             clock_enable
);

  localparam int L = CUBE_EDGE;
  localparam int WIDTH = 4 * L;
  localparam int CHECKS = 8 * L * L;

  // A round is read only while fewer than three rounds are held between
  // the request and the tiles: the one being assembled, the next one and
  // the one offered to the tiles. The tiles may hold off a round for as
  // long as they like, because no word is ever read without a place to go.
  localparam logic [3:0] HELD_ROUNDS = 4'd3;

  logic [5:0]        slot;
  logic              half;
  logic [5:0]        issue_word;
  logic [5:0]        receive_word;
  logic [3:0]        taken_rounds;
  logic [3:0]        issue_round;
  logic              round_allowed;

  logic [3:0][127:0] previous;
  logic [3:0][127:0] assembly;
  logic              assembly_full;
  logic              assembly_last;
  logic [CHECKS-1:0] second;
  logic              second_full;
  logic              second_last;
  logic [CHECKS-1:0] head;
  logic              head_last;
  logic [7:0]        head_valid;
  logic [7:0]        head_remaining;
  logic              head_free;
  logic              head_emptied;

  logic [1:0]        receive_beat;
  logic              receive_opening;
  logic              move_to_second;
  logic              second_to_head;

  // read requests, round -1 first unless the window is the slot's first
  assign issue_round = issue_word[5:2];
  assign round_allowed = issue_round == 4'd0 || issue_round < taken_rounds + HELD_ROUNDS + 4'd1;
  assign read_valid = busy && issue_word != 6'd36 && round_allowed;
  assign read_index = slot[5:2];
  assign read_addr = issue_round == 4'd0 ? {slot[1:0], !half, 3'd7, issue_word[1:0]}
                                         : {slot[1:0], half, 3'(issue_round - 4'd1), issue_word[1:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      issue_word <= 6'd0;
      receive_word <= 6'd0;
    end
    else if (start) begin
      busy <= 1'b1;
      issue_word <= start_first ? 6'd4 : 6'd0;
      receive_word <= start_first ? 6'd4 : 6'd0;
    end
    else begin
      if (done) begin
        busy <= 1'b0;
      end
      if (read_valid && read_grant) begin
        issue_word <= issue_word + 6'd1;
      end
      if (return_valid) begin
        receive_word <= receive_word + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      slot <= start_slot;
      half <= start_half;
    end
  end

  // the window may be overwritten once its last word is requested
  always_ff @(posedge clk) begin
    if (rst) begin
      loaded_valid <= 1'b0;
    end
    else begin
      loaded_valid <= read_valid && read_grant && issue_word == 6'd35;
    end
  end

  assign loaded_slot = slot;
  assign loaded_half = half;

  // detection events, one word at a time
  assign receive_beat = receive_word[1:0];
  assign receive_opening = receive_word[5:2] == 4'd0;

  // round -1 of a slot's first window is zero
  always_ff @(posedge clk) begin
    for (int beat = 0; beat < 4; beat++) begin
      if ((start && start_first) || (return_valid && receive_beat == 2'(beat))) begin
        previous[beat] <= return_valid ? return_data : 128'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (return_valid && !receive_opening) begin
      assembly[receive_beat] <= return_data ^ previous[receive_beat];
    end
  end

  // round buffers toward the tiles
  assign head_free = head_valid == 8'd0;
  assign second_to_head = head_free && second_full;
  assign move_to_second = assembly_full && (!second_full || second_to_head);
  assign head_remaining = head_valid & ~ld_ready;
  assign head_emptied = !head_free && head_remaining == 8'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      assembly_full <= 1'b0;
      second_full <= 1'b0;
      head_valid <= 8'd0;
      taken_rounds <= 4'd0;
    end
    else if (start) begin
      taken_rounds <= 4'd0;
    end
    else begin
      if (return_valid && !receive_opening && receive_beat == 2'd3) begin
        assembly_full <= 1'b1;
      end
      else if (move_to_second) begin
        assembly_full <= 1'b0;
      end
      if (move_to_second) begin
        second_full <= 1'b1;
      end
      else if (second_to_head) begin
        second_full <= 1'b0;
      end
      if (second_to_head) begin
        head_valid <= 8'hff;
      end
      else begin
        head_valid <= head_remaining;
      end
      if (head_emptied) begin
        taken_rounds <= taken_rounds + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (return_valid && !receive_opening && receive_beat == 2'd3) begin
      assembly_last <= receive_word[5:2] == 4'd8;
    end
  end

  always_ff @(posedge clk) begin
    if (move_to_second) begin
      second <= CHECKS'(assembly);
      second_last <= assembly_last;
    end
  end

  always_ff @(posedge clk) begin
    if (second_to_head) begin
      head <= second;
      head_last <= second_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end
    else begin
      done <= head_emptied && head_last;
    end
  end

  // tile beats, south tiles flipped in y
  assign ld_valid = head_valid;
  assign ld_last = head_last;

  for (genvar tile = 0; tile < 8; tile++) begin : g_tile
    localparam int NORTH = tile / 4;
    localparam int COLUMN = tile % 4;

    for (genvar y = 0; y < L; y++) begin : g_row
      localparam int GLOBAL_Y = NORTH == 1 ? L + y : L - 1 - y;

      assign ld_data[tile][y*L +: L] = head[GLOBAL_Y*WIDTH + COLUMN*L +: L];
    end

    if (L * L < 64) begin : g_unused
      assign ld_data[tile][63:L*L] = '0;
    end
  end

  assign clock_enable = busy || start || loaded_valid || done;

endmodule
