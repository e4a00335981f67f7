module rgd_site_column #(
  parameter int STEPS = 4
) (
  input  logic             clk,
  input  logic             rst,

  input  logic [7:0]       load_row,
  input  logic             load_bit,
  input  logic             begin_cube,
  input  logic             front_update,
  input  logic             edge_update,

  input  logic [STEPS-1:0] step,
  input  logic             step_fire,
  input  logic             west_reach,
  input  logic             east_reach,
  input  logic [7:0]       reserved,
  output logic [7:0]       after_time,
  input  logic [7:0]       matched_x,
  output logic [7:0]       after_x,
  input  logic [7:0]       matched_y,

  output logic             pairs_x_parity,
  output logic             pairs_y_parity,
  input  logic             accumulate,
  input  logic             toggle_x,
  input  logic             toggle_y,

  input  logic [7:0]       wall_mask,
  input  logic             wall_edge_x,
  input  logic             wall_edge_y,

  output logic [7:0]       back,
  output logic [7:0]       unmatched,
  output logic             edge_x,
  output logic             edge_y,
  output logic             carry
);

  logic [7:0] active;
  logic [7:0] matched_time;
  logic [7:0] after_y;
  logic [7:0] late_reach;
  logic [7:0] late;
  logic [7:0] side;
  logic [7:0] pairs_x;
  logic [7:0] pairs_y;
  logic       late_pair;
  logic [7:0] removed;
  logic [7:0] wall_taken;
  logic       wall_parity;

  // back map
  for (genvar t = 0; t < 8; t++) begin : g_back
    always_ff @(posedge clk) begin
      if (rst) begin
        back[t] <= 1'b0;
      end
      else if (load_row[t]) begin
        back[t] <= load_bit;
      end
    end
  end

  // time line
  assign active = unmatched & ~reserved;

  rgd_line_pairing #(
    .POSITIONS (8),
    .STEPS     (STEPS)
  ) u_time_line (
    .step    (step),
    .active  (active),
    .matched (matched_time)
  );

  assign after_time = active & ~matched_time;
  assign after_x = after_time & ~matched_x;
  assign after_y = after_x & ~matched_y;

  // boundaries after the lines: late first, then west or east
  for (genvar t = 0; t < 8; t++) begin : g_late
    if (8 - t <= STEPS) begin : g_reach
      assign late_reach[t] = step[7-t];
    end
    else begin : g_far
      assign late_reach[t] = 1'b0;
    end
  end

  assign late = after_y & late_reach;
  assign side = after_y & ~late_reach & {8{west_reach | east_reach}};

  // front map
  assign wall_taken = unmatched & wall_mask;
  assign removed = ({8{step_fire}} & (matched_time | matched_x | matched_y | late | side)) | wall_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      unmatched <= 8'd0;
    end
    else if (begin_cube) begin
      unmatched <= back;
    end
    else if (front_update) begin
      unmatched <= unmatched & ~removed;
    end
  end

  // matches of this step, accumulated in the next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      pairs_x <= 8'd0;
      pairs_y <= 8'd0;
      late_pair <= 1'b0;
    end
    else if (step_fire) begin
      pairs_x <= matched_x | side;
      pairs_y <= matched_y;
      late_pair <= late != 8'd0;
    end
  end

  assign pairs_x_parity = ^pairs_x;
  assign pairs_y_parity = ^pairs_y;
  assign wall_parity = ^wall_taken;

  // edges and carry of this column
  always_ff @(posedge clk) begin
    if (rst) begin
      edge_x <= 1'b0;
      edge_y <= 1'b0;
      carry <= 1'b0;
    end
    else if (begin_cube) begin
      edge_x <= 1'b0;
      edge_y <= 1'b0;
      carry <= 1'b0;
    end
    else if (edge_update) begin
      edge_x <= edge_x ^ toggle_x ^ (wall_edge_x & wall_parity);
      edge_y <= edge_y ^ toggle_y ^ (wall_edge_y & wall_parity);
      carry <= carry ^ (accumulate & late_pair);
    end
  end

endmodule
