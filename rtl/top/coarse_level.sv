module coarse_level #(
  parameter int CUBE_EDGE = 8,
  parameter int LEVEL = 1,
  localparam int L = CUBE_EDGE,
  localparam int SCALE = 1 << LEVEL,
  localparam int SIZE_X = 4 * L / SCALE,
  localparam int SIZE_Y = 2 * L / SCALE,
  localparam int SIZE_T = 8 / SCALE,
  localparam int SITES = SIZE_X * SIZE_Y * SIZE_T,
  localparam int NEXT_X = (SIZE_X + 1) / 2,
  localparam int NEXT_Y = (SIZE_Y + 1) / 2,
  localparam int NEXT_T = (SIZE_T + 1) / 2,
  localparam int NEXT_SITES = NEXT_X * NEXT_Y * NEXT_T,
  localparam int WIDTH = 4 * L,
  localparam int HEIGHT = 2 * L,
  localparam int X_EDGES = L * WIDTH,
  localparam int Y_EDGES = 2 * L * HEIGHT
) (
  input  logic [SITES-1:0]      map,
  input  logic [2:0]            step,
  output logic [SITES-1:0]      map_next,
  output logic [NEXT_SITES-1:0] coarse_map,
  output logic [X_EDGES-1:0]    x_toggle,
  output logic [Y_EDGES-1:0]    y_toggle
);

  // steps 0 to 5 pair along x, y and t (even, then odd) and step 6 coarse-grains
  localparam logic [2:0] STEP_COARSE = 3'd6;

  // -x edges are kept for even rows only and -y edges for even columns only,
  // the only ones that the coarse levels write
  function automatic int x_edge(input int x, input int y);
    return (y / 2) * WIDTH + x;
  endfunction

  function automatic int y_edge(input int x, input int y);
    return (x / 2) * HEIGHT + y;
  endfunction

  function automatic int site(input int x, input int y, input int t);
    return (t * SIZE_Y + y) * SIZE_X + x;
  endfunction

  always_comb begin
    map_next = map;
    coarse_map = '0;
    x_toggle = '0;
    y_toggle = '0;

    for (int t = 0; t < SIZE_T; t++) begin
      for (int y = 0; y < SIZE_Y; y++) begin
        for (int x = 0; x < SIZE_X; x++) begin
          logic pair;
          logic defect;

          // pass along x
          if (x + 1 < SIZE_X) begin
            pair = map[site(x, y, t)] && map[site(x + 1, y, t)] && step == 3'(x % 2);
            if (pair) begin
              map_next[site(x, y, t)] = 1'b0;
              map_next[site(x + 1, y, t)] = 1'b0;
            end
            for (int k = 1; k <= SCALE; k++) begin
              x_toggle[x_edge(x * SCALE + k, y * SCALE)] = x_toggle[x_edge(x * SCALE + k, y * SCALE)] ^ pair;
            end
          end

          // pass along y
          if (y + 1 < SIZE_Y) begin
            pair = map[site(x, y, t)] && map[site(x, y + 1, t)] && step == 3'(2 + y % 2);
            if (pair) begin
              map_next[site(x, y, t)] = 1'b0;
              map_next[site(x, y + 1, t)] = 1'b0;
            end
            for (int k = 1; k <= SCALE; k++) begin
              y_toggle[y_edge(x * SCALE, y * SCALE + k)] = y_toggle[y_edge(x * SCALE, y * SCALE + k)] ^ pair;
            end
          end

          // pass along t
          if (t + 1 < SIZE_T) begin
            pair = map[site(x, y, t)] && map[site(x, y, t + 1)] && step == 3'(4 + t % 2);
            if (pair) begin
              map_next[site(x, y, t)] = 1'b0;
              map_next[site(x, y, t + 1)] = 1'b0;
            end
          end

          // coarse-graining along x in the own row, then along y in the block's column
          defect = map[site(x, y, t)] && step == STEP_COARSE;
          coarse_map[((t / 2) * NEXT_Y + y / 2) * NEXT_X + x / 2] = coarse_map[((t / 2) * NEXT_Y + y / 2) * NEXT_X + x / 2] ^ defect;
          if (x % 2 == 1) begin
            for (int k = 1; k <= SCALE; k++) begin
              x_toggle[x_edge((x - 1) * SCALE + k, y * SCALE)] = x_toggle[x_edge((x - 1) * SCALE + k, y * SCALE)] ^ defect;
            end
          end
          if (y % 2 == 1) begin
            for (int k = 1; k <= SCALE; k++) begin
              y_toggle[y_edge((x - x % 2) * SCALE, (y - 1) * SCALE + k)] = y_toggle[y_edge((x - x % 2) * SCALE, (y - 1) * SCALE + k)] ^ defect;
            end
          end
        end
      end
    end
  end

endmodule
