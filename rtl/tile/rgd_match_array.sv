module rgd_match_array #(
  parameter int EDGE = 8,
  parameter int STEPS = EDGE / 2
) (
  input  logic             clk,
  input  logic             rst,

  input  logic [7:0]       load_row,
  input  logic [63:0]      load_data,
  input  logic             begin_cube,
  input  logic             reserve,

  input  logic             step_fire,
  input  logic             accumulate,
  input  logic             coarse,
  input  logic             north,
  input  logic             west_boundary,
  input  logic             east_boundary,

  input  logic [63:0]      west_in,
  input  logic [63:0]      east_in,
  input  logic [63:0]      spine_in,
  input  logic             apply_west,
  input  logic             apply_east,
  input  logic             apply_spine,
  input  logic             spine_edges,

  output logic [63:0]      halo_west,
  output logic [63:0]      halo_east,
  output logic [63:0]      halo_spine,
  output logic [63:0]      open_west,
  output logic [63:0]      open_east,
  output logic [63:0]      open_spine,

  output logic [63:0]      edges_x,
  output logic [63:0]      edges_y,
  output logic [63:0]      edges_east,
  output logic [63:0]      carries,
  output logic [63:0]      leftover
);

  localparam int HALF = EDGE / 2;

  logic [STEPS-1:0] step [EDGE][EDGE];

  logic [7:0]      back [EDGE][EDGE];
  logic [7:0]      unmatched [EDGE][EDGE];
  logic [7:0]      reservation [EDGE][EDGE];
  logic [7:0]      wall_mask [EDGE][EDGE];
  logic [7:0]      after_time [EDGE][EDGE];
  logic [7:0]      after_x [EDGE][EDGE];
  logic [7:0]      after_y [EDGE][EDGE];
  logic            pairs_x_parity [EDGE][EDGE];
  logic            pairs_y_parity [EDGE][EDGE];
  logic            toggle_x [EDGE][EDGE];
  logic            toggle_y [EDGE][EDGE];
  logic            column_parity [EDGE][EDGE];
  logic            edge_x [EDGE][EDGE];
  logic            edge_y [EDGE][EDGE];
  logic            carry [EDGE][EDGE];
  logic [EDGE-1:0] row_parity;
  logic [EDGE-1:0] east_edge;
  logic [EDGE:0]   prefix_x [EDGE];
  logic [EDGE-1:0] prefix_y [EDGE];

  // site columns
  for (genvar x = 0; x < EDGE; x++) begin : g_x
    for (genvar y = 0; y < EDGE; y++) begin : g_y
      localparam bit FACE = x == 0 || x == EDGE - 1 || y == 0;

      logic west_reach;
      logic east_reach;
      logic wall_update;
      logic edge_update;

      // this column lies r from a boundary of the cube
      if (x < STEPS) begin : g_west_reach
        assign west_reach = west_boundary & step[x][y][x];
      end
      else begin : g_west_far
        assign west_reach = 1'b0;
      end

      if (EDGE - x <= STEPS) begin : g_east_reach
        assign east_reach = east_boundary & step[x][y][EDGE-1-x];
      end
      else begin : g_east_far
        assign east_reach = 1'b0;
      end

      // walls touch only the face columns
      assign wall_update = (x == 0 && apply_west) | (x == EDGE - 1 && apply_east) | (y == 0 && apply_spine);
      assign edge_update = accumulate | coarse | (x == 0 && apply_west) | (y == 0 && apply_spine);

      rgd_site_column #(
        .STEPS (STEPS),
        .FACE  (FACE)
      ) u_column (
        .clk            (clk),
        .rst            (rst),
        .load_row       (load_row),
        .load_bit       (load_data[y*EDGE+x]),
        .begin_cube     (begin_cube),
        .reserve        (reserve),
        .wall_update    (wall_update),
        .edge_update    (edge_update),
        .step           (step[x][y]),
        .step_fire      (step_fire),
        .west_reach     (west_reach),
        .east_reach     (east_reach),
        .reservation    (reservation[x][y]),
        .after_time     (after_time[x][y]),
        .after_x        (after_x[x][y]),
        .after_y        (after_y[x][y]),
        .pairs_x_parity (pairs_x_parity[x][y]),
        .pairs_y_parity (pairs_y_parity[x][y]),
        .accumulate     (accumulate),
        .toggle_x       (toggle_x[x][y]),
        .toggle_y       (toggle_y[x][y]),
        .wall_mask      (wall_mask[x][y]),
        .wall_edge_x    (apply_west && x == 0),
        .wall_edge_y    (spine_edges && y == 0),
        .back           (back[x][y]),
        .unmatched      (unmatched[x][y]),
        .edge_x         (edge_x[x][y]),
        .edge_y         (edge_y[x][y]),
        .carry          (carry[x][y])
      );
    end
  end

  // reservation and wall masks from the faces
  always_comb begin
    for (int x = 0; x < EDGE; x++) begin
      for (int y = 0; y < EDGE; y++) begin
        for (int t = 0; t < 8; t++) begin
          reservation[x][y][t] = 1'b0;
          wall_mask[x][y][t] = 1'b0;
          if (x == 0) begin
            reservation[x][y][t] = reservation[x][y][t] | west_in[t*EDGE+y];
            wall_mask[x][y][t] = wall_mask[x][y][t] | (apply_west & west_in[t*EDGE+y]);
          end
          if (x == EDGE - 1) begin
            reservation[x][y][t] = reservation[x][y][t] | east_in[t*EDGE+y];
            wall_mask[x][y][t] = wall_mask[x][y][t] | (apply_east & east_in[t*EDGE+y]);
          end
          if (y == 0) begin
            reservation[x][y][t] = reservation[x][y][t] | spine_in[t*EDGE+x];
            wall_mask[x][y][t] = wall_mask[x][y][t] | (apply_spine & spine_in[t*EDGE+x]);
          end
        end
      end
    end
  end

  // x lines, one per row and layer
  for (genvar y = 0; y < EDGE; y++) begin : g_row
    logic [EDGE-1:0][STEPS-1:0] line_step;

    for (genvar x = 0; x < EDGE; x++) begin : g_step
      assign line_step[x] = step[x][y];
    end

    for (genvar t = 0; t < 8; t++) begin : g_layer
      logic [EDGE-1:0] line_active;
      logic [EDGE-1:0] line_kept;

      for (genvar x = 0; x < EDGE; x++) begin : g_site
        assign line_active[x] = after_time[x][y][t];
        assign after_x[x][y][t] = line_kept[x];
      end

      rgd_line_pairing #(
        .POSITIONS (EDGE),
        .STEPS     (STEPS)
      ) u_x_line (
        .step   (line_step),
        .active (line_active),
        .kept   (line_kept)
      );
    end
  end

  // y lines, one per column and layer
  for (genvar x = 0; x < EDGE; x++) begin : g_column
    logic [EDGE-1:0][STEPS-1:0] line_step;

    for (genvar y = 0; y < EDGE; y++) begin : g_step
      assign line_step[y] = step[x][y];
    end

    for (genvar t = 0; t < 8; t++) begin : g_layer
      logic [EDGE-1:0] line_active;
      logic [EDGE-1:0] line_kept;

      for (genvar y = 0; y < EDGE; y++) begin : g_site
        assign line_active[y] = after_x[x][y][t];
        assign after_y[x][y][t] = line_kept[y];
      end

      rgd_line_pairing #(
        .POSITIONS (EDGE),
        .STEPS     (STEPS)
      ) u_y_line (
        .step   (line_step),
        .active (line_active),
        .kept   (line_kept)
      );
    end
  end

  // An edge is crossed once for each match end below it on its line, so the
  // edge toggles are prefix parities of the stored ends, taken after the step.
  // Boundary ends are not stored. In a west-end tile the only such ends are on
  // the west boundary, and because the ends of a row pair up, their parity is
  // that of the stored ends of the row.
  always_comb begin
    for (int y = 0; y < EDGE; y++) begin
      row_parity[y] = 1'b0;
      for (int x = 0; x < EDGE; x++) begin
        row_parity[y] = row_parity[y] ^ pairs_x_parity[x][y];
      end
      prefix_x[y][0] = west_boundary & row_parity[y];
      for (int x = 1; x <= EDGE; x++) begin
        prefix_x[y][x] = prefix_x[y][x-1] ^ pairs_x_parity[x-1][y];
      end
    end
    for (int x = 0; x < EDGE; x++) begin
      prefix_y[x][0] = 1'b0;
      for (int y = 1; y < EDGE; y++) begin
        prefix_y[x][y] = prefix_y[x][y-1] ^ pairs_y_parity[x][y-1];
      end
    end
  end

  // coarse-graining toward the block anchors
  always_comb begin
    for (int x = 0; x < EDGE; x++) begin
      for (int y = 0; y < EDGE; y++) begin
        column_parity[x][y] = ^unmatched[x][y];
      end
    end
    for (int x = 0; x < EDGE; x++) begin
      for (int y = 0; y < EDGE; y++) begin
        logic coarse_x;
        logic coarse_y;
        coarse_x = (x % 2 == 1) ? column_parity[x][y] : 1'b0;
        coarse_y = 1'b0;
        if (x % 2 == 0 && y % 2 == 1) begin
          coarse_y = north ? (column_parity[x][y] ^ column_parity[x+1][y]) : (column_parity[x][y-1] ^ column_parity[x+1][y-1]);
        end
        toggle_x[x][y] = (accumulate & prefix_x[y][x]) ^ (coarse & coarse_x);
        toggle_y[x][y] = (accumulate & prefix_y[x][y]) ^ (coarse & coarse_y);
      end
    end
  end

  // east boundary edges
  always_ff @(posedge clk) begin
    if (rst) begin
      east_edge <= '0;
    end
    else if (begin_cube) begin
      east_edge <= '0;
    end
    else if (accumulate) begin
      for (int y = 0; y < EDGE; y++) begin
        east_edge[y] <= east_edge[y] ^ prefix_x[y][EDGE];
      end
    end
  end

  // face layers and result words
  always_comb begin
    halo_west = '0;
    halo_east = '0;
    halo_spine = '0;
    open_west = '0;
    open_east = '0;
    open_spine = '0;
    edges_x = '0;
    edges_y = '0;
    edges_east = '0;
    carries = '0;
    leftover = '0;
    for (int t = 0; t < 8; t++) begin
      for (int i = 0; i < EDGE; i++) begin
        halo_west[t*EDGE+i] = back[0][i][t];
        halo_east[t*EDGE+i] = back[EDGE-1][i][t];
        halo_spine[t*EDGE+i] = back[i][0][t];
        open_west[t*EDGE+i] = unmatched[0][i][t];
        open_east[t*EDGE+i] = unmatched[EDGE-1][i][t];
        open_spine[t*EDGE+i] = unmatched[i][0][t];
      end
    end
    for (int x = 0; x < EDGE; x++) begin
      for (int y = 0; y < EDGE; y++) begin
        edges_x[y*EDGE+x] = edge_x[x][y];
        edges_y[y*EDGE+x] = edge_y[x][y];
        carries[y*EDGE+x] = carry[x][y];
      end
    end
    for (int y = 0; y < EDGE; y++) begin
      edges_east[y] = east_edge[y];
    end
    for (int bt = 0; bt < 4; bt++) begin
      for (int by = 0; by < HALF; by++) begin
        for (int bx = 0; bx < HALF; bx++) begin
          logic parity;
          parity = 1'b0;
          for (int dx = 0; dx < 2; dx++) begin
            for (int dy = 0; dy < 2; dy++) begin
              parity = parity ^ unmatched[2*bx+dx][2*by+dy][2*bt] ^ unmatched[2*bx+dx][2*by+dy][2*bt+1];
            end
          end
          leftover[bt*HALF*HALF+by*HALF+bx] = parity;
        end
      end
    end
  end

endmodule
