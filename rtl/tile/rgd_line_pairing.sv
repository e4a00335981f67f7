module rgd_line_pairing #(
  parameter int POSITIONS = 8,
  parameter int STEPS = 4
) (
  input  logic [STEPS-1:0]     step,
  input  logic [POSITIONS-1:0] active,
  output logic [POSITIONS-1:0] matched
);

  logic [STEPS-1:0][POSITIONS-1:0] odd_run;
  logic [STEPS-1:0][POSITIONS-1:0] partner;
  logic [POSITIONS-1:0]            taken;

  // Greedy pairing from the low end takes a position as the second of a pair
  // exactly when an odd run of active positions ends just below it at stride
  // r. The run parity is a sum of products over the positions below, so its
  // depth grows with the logarithm of the line length, not with the length.
  for (genvar stride = 1; stride <= STEPS; stride++) begin : g_stride
    for (genvar place = 0; place < POSITIONS; place++) begin : g_place
      localparam int DEPTH = place / stride;

      if (place + stride < POSITIONS) begin : g_partner
        assign partner[stride-1][place] = active[place+stride];
      end
      else begin : g_no_partner
        assign partner[stride-1][place] = 1'b0;
      end

      if (DEPTH == 0) begin : g_first
        assign odd_run[stride-1][place] = 1'b0;
      end
      else begin : g_run
        logic [DEPTH-1:0] below;
        logic [DEPTH-1:0] run_end;

        for (genvar k = 1; k <= DEPTH; k++) begin : g_below
          assign below[k-1] = active[place-k*stride];
        end

        // a run of exactly k actives, k odd, closed by a gap or the line end
        for (genvar k = 1; k <= DEPTH; k++) begin : g_end
          if (k % 2 == 0) begin : g_even
            assign run_end[k-1] = 1'b0;
          end
          else if (k == DEPTH) begin : g_open
            assign run_end[k-1] = &below[k-1:0];
          end
          else begin : g_closed
            assign run_end[k-1] = &below[k-1:0] & !below[k];
          end
        end

        assign odd_run[stride-1][place] = |run_end;
      end
    end
  end

  // position p pairs when p+r is active or p closes an odd run
  always_comb begin
    taken = '0;
    for (int stride = 0; stride < STEPS; stride++) begin
      taken = taken | ({POSITIONS{step[stride]}} & (partner[stride] | odd_run[stride]));
    end
  end

  assign matched = active & taken;

endmodule
