module rgd_line_pairing #(
  parameter int POSITIONS = 8,
  parameter int STEPS = 4
) (
  input  logic [POSITIONS-1:0][STEPS-1:0] step,
  input  logic [POSITIONS-1:0]            active,
  output logic [POSITIONS-1:0]            kept
);

  logic [POSITIONS-1:0][STEPS-1:0] top_of_odd_run;

  // Greedy pairing from the low end leaves only the top position of each odd
  // run at stride r. A position therefore stays active when the one r above
  // it is not and the run below it is even. At stride r a line falls apart
  // into r chains of at most POSITIONS/r positions, and the parity of a run
  // is a sum of products over its own chain alone.
  for (genvar stride = 1; stride <= STEPS; stride++) begin : g_stride
    for (genvar place = 0; place < POSITIONS; place++) begin : g_place
      localparam int DEPTH = place / stride;

      logic above;
      logic even_below;

      if (place + stride < POSITIONS) begin : g_above
        assign above = active[place+stride];
      end
      else begin : g_top
        assign above = 1'b0;
      end

      if (DEPTH == 0) begin : g_bottom
        assign even_below = 1'b1;
      end
      else begin : g_run
        localparam int PAIRS = (DEPTH + 1) / 2;

        logic [DEPTH:1] below;
        logic [PAIRS:1] even_from;

        for (genvar k = 1; k <= DEPTH; k++) begin : g_below
          assign below[k] = active[place-k*stride];
        end

        // even_from[j] is set when the run from 2j-1 below is even
        for (genvar j = PAIRS; j >= 1; j--) begin : g_even
          if (2 * j - 1 == DEPTH) begin : g_last
            assign even_from[j] = !below[2*j-1];
          end
          else if (2 * j == DEPTH) begin : g_next_to_last
            assign even_from[j] = !below[2*j-1] || below[2*j];
          end
          else begin : g_inner
            assign even_from[j] = !below[2*j-1] || (below[2*j] && even_from[j+1]);
          end
        end

        assign even_below = even_from[1];
      end

      assign top_of_odd_run[place][stride-1] = step[place][stride-1] && !above && even_below;
    end
  end

  for (genvar place = 0; place < POSITIONS; place++) begin : g_kept
    assign kept[place] = active[place] && (top_of_odd_run[place] != '0);
  end

endmodule
