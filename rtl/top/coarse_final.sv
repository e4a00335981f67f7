module coarse_final #(
  parameter int CUBE_EDGE = 8,
  localparam int L = CUBE_EDGE,
  localparam int SIZE_X = L / 2,
  localparam int SIZE_Y = (L / 2 + 1) / 2,
  localparam int SITES = SIZE_X * SIZE_Y,
  localparam int WIDTH = 4 * L,
  localparam int HEIGHT = 2 * L,
  localparam int X_EDGES = L * WIDTH,
  localparam int Y_EDGES = 2 * L * HEIGHT
) (
  input  logic [SITES-1:0]   map,
  output logic [X_EDGES-1:0] x_toggle,
  output logic [Y_EDGES-1:0] y_toggle,
  output logic [SIZE_Y-1:0]  east_toggle
);

  // a level 3 site stands at fine site (8X, 8Y)
  localparam int SCALE = 8;

  logic [SITES-1:0] even_rank;

  function automatic int x_edge(input int x, input int y);
    return (y / 2) * WIDTH + x;
  endfunction

  function automatic int y_edge(input int x, input int y);
    return (x / 2) * HEIGHT + y;
  endfunction

  // defects before each site, counted in index order
  always_comb begin
    logic parity;
    parity = 1'b0;
    for (int p = 0; p < SITES; p++) begin
      even_rank[p] = !parity;
      parity = parity ^ map[p];
    end
  end

  always_comb begin
    x_toggle = '0;
    y_toggle = '0;
    east_toggle = '0;

    for (int p = 0; p < SITES; p++) begin
      int first_x;
      int first_y;
      logic later;
      logic alone;

      first_x = (p % SIZE_X) * SCALE;
      first_y = (p / SIZE_X) * SCALE;

      // pair along x in the first's row, then along y in the second's column
      for (int q = p + 1; q < SITES; q++) begin
        int second_x;
        int second_y;
        logic between;
        logic pair;

        second_x = (q % SIZE_X) * SCALE;
        second_y = (q / SIZE_X) * SCALE;
        between = 1'b0;
        for (int k = p + 1; k < q; k++) begin
          between = between | map[k];
        end
        pair = map[p] && map[q] && even_rank[p] && !between;
        for (int x = 0; x < WIDTH; x++) begin
          if (x > first_x && x <= second_x || x > second_x && x <= first_x) begin
            x_toggle[x_edge(x, first_y)] = x_toggle[x_edge(x, first_y)] ^ pair;
          end
        end
        for (int y = first_y + 1; y <= second_y; y++) begin
          y_toggle[y_edge(second_x, y)] = y_toggle[y_edge(second_x, y)] ^ pair;
        end
      end

      // an odd defect goes to the nearer boundary along its row
      later = 1'b0;
      for (int k = p + 1; k < SITES; k++) begin
        later = later | map[k];
      end
      alone = map[p] && even_rank[p] && !later;
      if (first_x + 1 <= WIDTH - first_x) begin
        for (int x = 0; x <= first_x; x++) begin
          x_toggle[x_edge(x, first_y)] = x_toggle[x_edge(x, first_y)] ^ alone;
        end
      end
      else begin
        for (int x = first_x + 1; x < WIDTH; x++) begin
          x_toggle[x_edge(x, first_y)] = x_toggle[x_edge(x, first_y)] ^ alone;
        end
        east_toggle[p / SIZE_X] = east_toggle[p / SIZE_X] ^ alone;
      end
    end
  end

endmodule
