module rgd_site_column #(
  parameter int STEPS = 4,
  parameter bit FACE = 1'b0
) (
  input  logic             clk,
  input  logic             rst,

  input  logic [7:0]       load_row,
  input  logic             load_bit,
  input  logic             begin_cube,
  input  logic             reserve,
  input  logic             wall_update,
  input  logic             edge_update,

  output logic [STEPS-1:0] step,
  input  logic             step_fire,
  input  logic             west_reach,
  input  logic             east_reach,
  input  logic [7:0]       reservation,
  output logic [7:0]       after_time,
  input  logic [7:0]       after_x,
  input  logic [7:0]       after_y,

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
  logic [7:0] reserved;
  logic [7:0] late_reach;
  logic       side_reach;
  logic [7:0] late;
  logic [7:0] side;
  logic [7:0] grown;
  logic [7:0] pairs_x;
  logic [7:0] pairs_y;
  logic       late_pair;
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

  // Every site column keeps its own copy of the radius step. The step
  // selects the stride in all three lines through this column, and one
  // register for a whole row or column needed two levels of buffers.
  always_ff @(posedge clk) begin
    if (rst) begin
      step <= '0;
    end
    else if (begin_cube) begin
      step <= STEPS'(1);
    end
    else if (step_fire) begin
      step <= step << 1;
    end
  end

  // time line
  rgd_line_pairing #(
    .POSITIONS (8),
    .STEPS     (STEPS)
  ) u_time_line (
    .step   ({8{step}}),
    .active (active),
    .kept   (after_time)
  );

  // boundaries after the lines: late first, then west or east
  for (genvar t = 0; t < 8; t++) begin : g_late
    if (8 - t <= STEPS) begin : g_reach
      assign late_reach[t] = step[7-t];
    end
    else begin : g_far
      assign late_reach[t] = 1'b0;
    end
  end

  assign side_reach = west_reach || east_reach;
  assign late = after_y & late_reach;
  assign side = after_y & ~late_reach & {8{side_reach}};
  assign grown = after_y & ~late_reach & {8{!side_reach}};

  // front map
  // Reserved defects leave the active set once the halos are in, and wait
  // for the walls in a register of their own, so that growth reads the
  // active set without a mask. Only face columns hold reserved defects.
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 8'd0;
    end
    else if (begin_cube) begin
      active <= back;
    end
    else if (reserve) begin
      active <= active & ~reservation;
    end
    else if (step_fire) begin
      active <= grown;
    end
    else if (wall_update) begin
      active <= active & ~wall_mask;
    end
  end

  if (FACE) begin : g_face
    always_ff @(posedge clk) begin
      if (rst) begin
        reserved <= 8'd0;
      end
      else if (begin_cube) begin
        reserved <= 8'd0;
      end
      else if (reserve) begin
        reserved <= active & reservation;
      end
      else if (wall_update) begin
        reserved <= reserved & ~wall_mask;
      end
    end
  end
  else begin : g_inner
    assign reserved = 8'd0;
  end

  assign unmatched = active | reserved;
  assign wall_taken = unmatched & wall_mask;

  // matches of this step, accumulated in the next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      pairs_x <= 8'd0;
      pairs_y <= 8'd0;
      late_pair <= 1'b0;
    end
    else if (step_fire) begin
      pairs_x <= (after_time & ~after_x) | side;
      pairs_y <= after_x & ~after_y;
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
