module rgd_tile_sequencer #(
  parameter int STEPS = 4
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             cube_requested,
  input  logic             load_pending,
  input  logic [2:0]       radius,
  input  logic             north,
  input  logic             has_west,
  input  logic             has_east,

  input  logic             west_valid,
  input  logic [1:0]       west_kind,
  input  logic             east_valid,
  input  logic [1:0]       east_kind,
  input  logic             spine_valid,
  input  logic [1:0]       spine_kind,
  output logic             consume_west,
  output logic             consume_east,
  output logic             consume_spine,

  output logic             begin_cube,
  output logic             reserve,
  output logic             step_fire,
  output logic             accumulate,
  output logic             coarse,
  output logic             apply_west,
  output logic             apply_east,
  output logic             apply_spine,
  output logic             spine_edges,

  output logic             send_halo,
  output logic             send_east_open,
  output logic             send_west_taken,
  output logic             send_spine_open,
  output logic             send_spine_taken,

  output logic             result_first,
  input  logic             cube_end,
  output logic             busy
);

  localparam logic [1:0] KIND_HALO = 2'd0;
  localparam logic [1:0] KIND_UNMATCHED = 2'd1;
  localparam logic [1:0] KIND_CONSUMED = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    HALO,
    GROWTH,
    WALL_A,
    WALL_B,
    COARSE,
    RESULT
  } phase_t;

  phase_t           phase;
  logic [STEPS-1:0] step;
  logic [STEPS-1:0] last_step;
  logic             first;
  logic             pending_west;
  logic             pending_east;
  logic             pending_spine;
  logic [STEPS-1:0] radius_step;
  logic             halos_ready;
  logic             west_arrived;
  logic             east_arrived;
  logic             spine_arrived;
  logic             growth_done;
  logic             wall_a_done;
  logic             wall_b_done;

  // radius as a one-hot last step, none for a radius of 0
  always_comb begin
    radius_step = '0;
    for (int r = 1; r <= STEPS; r++) begin
      if (radius == 3'(r) || (r == STEPS && radius > 3'(STEPS))) begin
        radius_step[r-1] = 1'b1;
      end
    end
  end

  // messages
  assign halos_ready = (!has_west || (west_valid && west_kind == KIND_HALO))
                     && (!has_east || (east_valid && east_kind == KIND_HALO))
                     && spine_valid && spine_kind == KIND_HALO;
  assign west_arrived = pending_west && west_valid && west_kind == KIND_UNMATCHED;
  assign east_arrived = pending_east && east_valid && east_kind == KIND_CONSUMED;
  assign spine_arrived = pending_spine && spine_valid && spine_kind == (north ? KIND_UNMATCHED : KIND_CONSUMED);

  // phase actions
  assign begin_cube = phase == IDLE && cube_requested && !load_pending;
  assign send_halo = begin_cube;

  assign reserve = phase == HALO && halos_ready;
  assign growth_done = (step & last_step) != '0;
  assign consume_west = (phase == HALO && halos_ready && has_west) || apply_west;
  assign consume_east = (phase == HALO && halos_ready && has_east) || apply_east;
  assign consume_spine = (phase == HALO && halos_ready) || apply_spine;

  assign send_east_open = phase == WALL_A && first && has_east;
  assign apply_west = phase == WALL_A && west_arrived;
  assign apply_east = phase == WALL_A && east_arrived;
  assign send_west_taken = apply_west;
  assign wall_a_done = (!pending_west || west_arrived) && (!pending_east || east_arrived);

  assign send_spine_open = phase == WALL_B && first && !north;
  assign apply_spine = phase == WALL_B && spine_arrived;
  assign send_spine_taken = apply_spine && north;
  assign spine_edges = apply_spine && north;
  assign wall_b_done = !pending_spine || spine_arrived;

  assign coarse = phase == COARSE;
  assign result_first = phase == RESULT && first;

  assign busy = phase != IDLE;

  // The growth flag is a register of its own, because it enables most of the
  // array's registers.
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
      first <= 1'b0;
      step_fire <= 1'b0;
    end
    else begin
      first <= 1'b0;
      case (phase)
        IDLE: begin
          if (begin_cube) begin
            phase <= HALO;
          end
        end
        HALO: begin
          if (halos_ready) begin
            if (last_step == '0) begin
              phase <= WALL_A;
              first <= 1'b1;
            end
            else begin
              phase <= GROWTH;
              step_fire <= 1'b1;
            end
          end
        end
        GROWTH: begin
          if (growth_done) begin
            phase <= WALL_A;
            first <= 1'b1;
            step_fire <= 1'b0;
          end
        end
        WALL_A: begin
          if (wall_a_done) begin
            phase <= WALL_B;
            first <= 1'b1;
          end
        end
        WALL_B: begin
          if (wall_b_done) begin
            phase <= COARSE;
          end
        end
        COARSE: begin
          phase <= RESULT;
          first <= 1'b1;
        end
        RESULT: begin
          if (cube_end) begin
            phase <= IDLE;
          end
        end
        default: begin
          phase <= IDLE;
          step_fire <= 1'b0;
        end
      endcase
    end
  end

  // radius steps
  always_ff @(posedge clk) begin
    if (rst) begin
      step <= '0;
      last_step <= '0;
      accumulate <= 1'b0;
    end
    else begin
      accumulate <= step_fire;
      if (begin_cube) begin
        step <= STEPS'(1);
        last_step <= radius_step;
      end
      else if (step_fire) begin
        step <= step << 1;
      end
    end
  end

  // expected messages
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_west <= 1'b0;
      pending_east <= 1'b0;
      pending_spine <= 1'b0;
    end
    else if (begin_cube) begin
      pending_west <= has_west;
      pending_east <= has_east;
      pending_spine <= 1'b1;
    end
    else begin
      if (apply_west) begin
        pending_west <= 1'b0;
      end
      if (apply_east) begin
        pending_east <= 1'b0;
      end
      if (apply_spine) begin
        pending_spine <= 1'b0;
      end
    end
  end

endmodule
