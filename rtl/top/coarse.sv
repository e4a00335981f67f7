module coarse #(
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
  output logic                  start_accept,

  output logic [1:0]            read_valid,
  output logic [7:0]            read_addr,
  input  logic [1:0]            read_return,
  input  logic [1:0][63:0]      read_data,

  output logic                  frame_valid,
  output logic [5:0]            frame_slot,
  output logic                  frame_half,
  output logic                  frame_first,
  output logic [2:0]            frame_sequence,
  output logic [X_EDGES-1:0]    x_edges,
  output logic [Y_EDGES-1:0]    y_edges,
  output logic [EAST_EDGES-1:0] east_edges,
  input  logic                  frame_accept,

  output logic                  busy,
  output logic                  clock_enable
);

  localparam int HALF = L / 2;
  localparam int SITES_1 = 8 * L * L;
  localparam int SITES_2 = L * L;
  localparam int SITES_3 = HALF * EAST_EDGES;
  localparam int SIZE_X_1 = 2 * L;
  localparam int SIZE_Y_1 = L;
  localparam int BLOCKS = HALF * HALF * 4;

  typedef enum logic [2:0] {
    IDLE,
    READ,
    LEVEL_1,
    LEVEL_2,
    LEVEL_3,
    HOLD
  } phase_t;

  phase_t                phase;
  logic [2:0]            step;
  logic [3:0]            issued;
  logic [3:0]            received;
  logic                  word_valid;
  logic [63:0]           word;

  logic [SITES_1-1:0]    map_1;
  logic [SITES_2-1:0]    map_2;
  logic [SITES_3-1:0]    map_3;
  logic [SITES_1-1:0]    map_1_next;
  logic [SITES_2-1:0]    map_2_from_1;
  logic [SITES_2-1:0]    map_2_next;
  logic [SITES_3-1:0]    map_3_from_2;
  logic [X_EDGES-1:0]    x_toggle_1;
  logic [Y_EDGES-1:0]    y_toggle_1;
  logic [X_EDGES-1:0]    x_toggle_2;
  logic [Y_EDGES-1:0]    y_toggle_2;
  logic [X_EDGES-1:0]    x_toggle_3;
  logic [Y_EDGES-1:0]    y_toggle_3;
  logic [EAST_EDGES-1:0] east_toggle_3;
  logic [SITES_1-1:0]    leftover;
  logic [SITES_1-1:0]    leftover_next;

  assign start_accept = phase == IDLE;
  assign busy = phase != IDLE;

  // leftover words, tile i word 4 at record word 32 + i
  assign read_valid = phase == READ && issued != 4'd8 ? (frame_sequence[0] ? 2'b10 : 2'b01) : 2'b00;
  assign read_addr = {frame_sequence[2:1], 3'd4, issued[2:0]};
  assign word_valid = frame_sequence[0] ? read_return[1] : read_return[0];
  assign word = frame_sequence[0] ? read_data[1] : read_data[0];

  // The leftover words are stored as read and placed on the level 1 map by
  // wiring alone, so loading needs no decode of the site.
  for (genvar tile = 0; tile < 8; tile++) begin : g_tile
    for (genvar bt = 0; bt < 4; bt++) begin : g_layer
      for (genvar by = 0; by < HALF; by++) begin : g_row
        for (genvar bx = 0; bx < HALF; bx++) begin : g_column
          localparam int X = (tile % 4) * HALF + bx;
          localparam int Y = tile >= 4 ? HALF + by : HALF - 1 - by;
          localparam int SITE = (bt * SIZE_Y_1 + Y) * SIZE_X_1 + X;
          localparam int STORED = tile * BLOCKS + bt * HALF * HALF + by * HALF + bx;

          assign map_1[SITE] = leftover[STORED];
          assign leftover_next[STORED] = map_1_next[SITE];
        end
      end
    end
  end

  coarse_level #(
    .CUBE_EDGE (CUBE_EDGE),
    .LEVEL     (1)
  ) u_level_1 (
    .map        (map_1),
    .step       (step),
    .map_next   (map_1_next),
    .coarse_map (map_2_from_1),
    .x_toggle   (x_toggle_1),
    .y_toggle   (y_toggle_1)
  );

  coarse_level #(
    .CUBE_EDGE (CUBE_EDGE),
    .LEVEL     (2)
  ) u_level_2 (
    .map        (map_2),
    .step       (step),
    .map_next   (map_2_next),
    .coarse_map (map_3_from_2),
    .x_toggle   (x_toggle_2),
    .y_toggle   (y_toggle_2)
  );

  coarse_final #(
    .CUBE_EDGE (CUBE_EDGE)
  ) u_level_3 (
    .map         (map_3),
    .x_toggle    (x_toggle_3),
    .y_toggle    (y_toggle_3),
    .east_toggle (east_toggle_3)
  );

  // sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
      step <= 3'd0;
      issued <= 4'd0;
      received <= 4'd0;
    end
    else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= READ;
            issued <= 4'd0;
            received <= 4'd0;
          end
        end
        READ: begin
          if (read_valid != 2'b00) begin
            issued <= issued + 4'd1;
          end
          if (word_valid) begin
            received <= received + 4'd1;
            if (received == 4'd7) begin
              phase <= LEVEL_1;
              step <= 3'd0;
            end
          end
        end
        LEVEL_1: begin
          step <= step == 3'd6 ? 3'd0 : step + 3'd1;
          if (step == 3'd6) begin
            phase <= LEVEL_2;
          end
        end
        LEVEL_2: begin
          step <= step == 3'd6 ? 3'd0 : step + 3'd1;
          if (step == 3'd6) begin
            phase <= LEVEL_3;
          end
        end
        LEVEL_3: begin
          phase <= HOLD;
        end
        HOLD: begin
          if (frame_accept) begin
            phase <= IDLE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  assign frame_valid = phase == HOLD;

  always_ff @(posedge clk) begin
    if (phase == IDLE && start) begin
      frame_slot <= start_slot;
      frame_half <= start_half;
      frame_first <= start_first;
      frame_sequence <= start_sequence;
    end
  end

  // maps
  // Each tile's word is written under its own decode. An indexed part-select
  // here becomes a 512-bit shifter with a negative offset in the elaborated
  // netlist, and a simulator that wraps the offset drops tiles 1 to 7.
  always_ff @(posedge clk) begin
    for (int tile = 0; tile < 8; tile++) begin
      if (phase == READ && word_valid && received[2:0] == 3'(tile)) begin
        leftover[tile*BLOCKS +: BLOCKS] <= word[BLOCKS-1:0];
      end
      else if (phase == LEVEL_1 && step != 3'd6) begin
        leftover[tile*BLOCKS +: BLOCKS] <= leftover_next[tile*BLOCKS +: BLOCKS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == LEVEL_1 && step == 3'd6) begin
      map_2 <= map_2_from_1;
    end
    else if (phase == LEVEL_2 && step != 3'd6) begin
      map_2 <= map_2_next;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == LEVEL_2 && step == 3'd6) begin
      map_3 <= map_3_from_2;
    end
  end

  // edges written by the coarse levels
  always_ff @(posedge clk) begin
    case (phase)
      IDLE: begin
        x_edges <= '0;
        y_edges <= '0;
        east_edges <= '0;
      end
      LEVEL_1: begin
        x_edges <= x_edges ^ x_toggle_1;
        y_edges <= y_edges ^ y_toggle_1;
      end
      LEVEL_2: begin
        x_edges <= x_edges ^ x_toggle_2;
        y_edges <= y_edges ^ y_toggle_2;
      end
      LEVEL_3: begin
        x_edges <= x_edges ^ x_toggle_3;
        y_edges <= y_edges ^ y_toggle_3;
        east_edges <= east_edges ^ east_toggle_3;
      end
      default: begin
      end
    endcase
  end

  assign clock_enable = busy || start;

endmodule
