module rgd_tile #(
  parameter int CUBE_EDGE = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        pos_row,
  input  logic [1:0]  pos_col,
  input  logic [2:0]  radius,

  input  logic        ld_valid,
  output logic        ld_ready,
  input  logic [63:0] ld_data,
  input  logic        ld_last,
  input  logic        start,
  output logic        done,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  output logic [2:0]  res_index,

  output logic        face_e_o_valid,
  output logic [1:0]  face_e_o_kind,
  output logic [63:0] face_e_o_data,
  input  logic        face_e_i_valid,
  input  logic [1:0]  face_e_i_kind,
  input  logic [63:0] face_e_i_data,
  output logic        face_w_o_valid,
  output logic [1:0]  face_w_o_kind,
  output logic [63:0] face_w_o_data,
  input  logic        face_w_i_valid,
  input  logic [1:0]  face_w_i_kind,
  input  logic [63:0] face_w_i_data,
  output logic        face_s_o_valid,
  output logic [1:0]  face_s_o_kind,
  output logic [63:0] face_s_o_data,
  input  logic        face_s_i_valid,
  input  logic [1:0]  face_s_i_kind,
  input  logic [63:0] face_s_i_data,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int STEPS = CUBE_EDGE / 2;

  // An odd edge splits the coarse blocks at the walls, and 9 overflows a
  // round, so any other edge stops elaboration on a missing module.
  if (CUBE_EDGE != 6 && CUBE_EDGE != 8) begin : g_edge_check
    rgd_tile_cube_edge_must_be_6_or_8 u_unsupported_cube_edge ();
  end

  logic             clk_always;
  logic             clk_gated;
  logic             local_rst;
  logic             gate_enable;
  logic             ld_valid_seen;
  logic             tile_busy;
  logic             cube_end;

  logic             north;
  logic             west_end;
  logic             east_end;
  logic [2:0]       radius_bound;
  logic             has_west;
  logic             has_east;

  logic             west_valid;
  logic [1:0]       west_kind;
  logic [63:0]      west_data;
  logic             east_valid;
  logic [1:0]       east_kind;
  logic [63:0]      east_data;
  logic             spine_valid;
  logic [1:0]       spine_kind;
  logic [63:0]      spine_data;
  logic             consume_west;
  logic             consume_east;
  logic             consume_spine;

  logic [7:0]       load_row;
  logic [63:0]      load_data;
  logic             load_pending;
  logic             load_busy;

  logic             sequencer_busy;
  logic             begin_cube;
  logic             reserve;
  logic             step_fire;
  logic             accumulate;
  logic             coarse;
  logic             apply_west;
  logic             apply_east;
  logic             apply_spine;
  logic             spine_edges;
  logic             send_halo;
  logic             send_east_open;
  logic             send_west_taken;
  logic             send_spine_open;
  logic             send_spine_taken;
  logic             result_first;

  logic [63:0]      halo_west;
  logic [63:0]      halo_east;
  logic [63:0]      halo_spine;
  logic [63:0]      open_west;
  logic [63:0]      open_east;
  logic [63:0]      open_spine;
  logic [4:0][63:0] result_words;

  // clock gates
  rgd_clock_gate u_always_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (clk_always)
  );

  rgd_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_gated)
  );

  // the chains are stitched in the layout
  assign scan_out = 8'd0;

  // always-on control
  rgd_tile_control u_control (
    .clk           (clk_always),
    .rst_in        (rst),
    .start         (start),
    .ld_valid      (ld_valid),
    .scan_mode     (scan_mode),
    .busy          (tile_busy),
    .cube_end      (cube_end),
    .rst           (local_rst),
    .ld_valid_seen (ld_valid_seen),
    .done          (done),
    .gate_enable   (gate_enable)
  );

  assign tile_busy = sequencer_busy || load_busy || res_valid;

  rgd_tile_face_in u_face_west_in (
    .clk        (clk_always),
    .rst        (local_rst),
    .present    (has_west),
    .port_valid (face_w_i_valid),
    .port_kind  (face_w_i_kind),
    .port_data  (face_w_i_data),
    .consume    (consume_west),
    .valid      (west_valid),
    .kind       (west_kind),
    .data       (west_data)
  );

  rgd_tile_face_in u_face_east_in (
    .clk        (clk_always),
    .rst        (local_rst),
    .present    (has_east),
    .port_valid (face_e_i_valid),
    .port_kind  (face_e_i_kind),
    .port_data  (face_e_i_data),
    .consume    (consume_east),
    .valid      (east_valid),
    .kind       (east_kind),
    .data       (east_data)
  );

  rgd_tile_face_in u_face_spine_in (
    .clk        (clk_always),
    .rst        (local_rst),
    .present    (1'b1),
    .port_valid (face_s_i_valid),
    .port_kind  (face_s_i_kind),
    .port_data  (face_s_i_data),
    .consume    (consume_spine),
    .valid      (spine_valid),
    .kind       (spine_kind),
    .data       (spine_data)
  );

  // position and radius
  always_ff @(posedge clk_gated) begin
    if (local_rst) begin
      north <= 1'b0;
      west_end <= 1'b0;
      east_end <= 1'b0;
    end
    else begin
      north <= pos_row;
      west_end <= pos_col == 2'd0;
      east_end <= pos_col == 2'd3;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (local_rst) begin
      radius_bound <= 3'd0;
    end
    else if (start) begin
      radius_bound <= radius;
    end
  end

  assign has_west = !west_end;
  assign has_east = !east_end;

  // load port
  rgd_tile_load u_load (
    .clk           (clk_gated),
    .rst           (local_rst),
    .ld_valid      (ld_valid),
    .ld_data       (ld_data),
    .ld_last       (ld_last),
    .ld_valid_seen (ld_valid_seen),
    .cube_active   (!done),
    .begin_cube    (begin_cube),
    .ld_ready      (ld_ready),
    .load_row      (load_row),
    .load_data     (load_data),
    .write_pending (load_pending),
    .busy          (load_busy)
  );

  // phases
  rgd_tile_sequencer #(
    .STEPS (STEPS)
  ) u_sequencer (
    .clk              (clk_gated),
    .rst              (local_rst),
    .cube_requested   (!done),
    .load_pending     (load_pending),
    .radius           (radius_bound),
    .north            (north),
    .has_west         (has_west),
    .has_east         (has_east),
    .west_valid       (west_valid),
    .west_kind        (west_kind),
    .east_valid       (east_valid),
    .east_kind        (east_kind),
    .spine_valid      (spine_valid),
    .spine_kind       (spine_kind),
    .consume_west     (consume_west),
    .consume_east     (consume_east),
    .consume_spine    (consume_spine),
    .begin_cube       (begin_cube),
    .reserve          (reserve),
    .step_fire        (step_fire),
    .accumulate       (accumulate),
    .coarse           (coarse),
    .apply_west       (apply_west),
    .apply_east       (apply_east),
    .apply_spine      (apply_spine),
    .spine_edges      (spine_edges),
    .send_halo        (send_halo),
    .send_east_open   (send_east_open),
    .send_west_taken  (send_west_taken),
    .send_spine_open  (send_spine_open),
    .send_spine_taken (send_spine_taken),
    .result_first     (result_first),
    .cube_end         (cube_end),
    .busy             (sequencer_busy)
  );

  // match array
  rgd_match_array #(
    .EDGE  (CUBE_EDGE),
    .STEPS (STEPS)
  ) u_array (
    .clk           (clk_gated),
    .rst           (local_rst),
    .load_row      (load_row),
    .load_data     (load_data),
    .begin_cube    (begin_cube),
    .reserve       (reserve),
    .step_fire     (step_fire),
    .accumulate    (accumulate),
    .coarse        (coarse),
    .north         (north),
    .west_boundary (west_end),
    .east_boundary (east_end),
    .west_in       (west_data),
    .east_in       (east_data),
    .spine_in      (spine_data),
    .apply_west    (apply_west),
    .apply_east    (apply_east),
    .apply_spine   (apply_spine),
    .spine_edges   (spine_edges),
    .halo_west     (halo_west),
    .halo_east     (halo_east),
    .halo_spine    (halo_spine),
    .open_west     (open_west),
    .open_east     (open_east),
    .open_spine    (open_spine),
    .edges_x       (result_words[0]),
    .edges_y       (result_words[1]),
    .edges_east    (result_words[2]),
    .carries       (result_words[3]),
    .leftover      (result_words[4])
  );

  // face messages
  rgd_tile_face_out u_face_east_out (
    .clk       (clk_gated),
    .rst       (local_rst),
    .send      ((send_halo && has_east) || send_east_open),
    .send_kind (send_halo ? 2'd0 : 2'd1),
    .send_data (send_halo ? halo_east : open_east),
    .valid     (face_e_o_valid),
    .kind      (face_e_o_kind),
    .data      (face_e_o_data)
  );

  rgd_tile_face_out u_face_west_out (
    .clk       (clk_gated),
    .rst       (local_rst),
    .send      ((send_halo && has_west) || send_west_taken),
    .send_kind (send_halo ? 2'd0 : 2'd2),
    .send_data (send_halo ? halo_west : (west_data & open_west)),
    .valid     (face_w_o_valid),
    .kind      (face_w_o_kind),
    .data      (face_w_o_data)
  );

  rgd_tile_face_out u_face_spine_out (
    .clk       (clk_gated),
    .rst       (local_rst),
    .send      (send_halo || send_spine_open || send_spine_taken),
    .send_kind (send_halo ? 2'd0 : (send_spine_taken ? 2'd2 : 2'd1)),
    .send_data (send_halo ? halo_spine : (send_spine_taken ? (spine_data & open_spine) : open_spine)),
    .valid     (face_s_o_valid),
    .kind      (face_s_o_kind),
    .data      (face_s_o_data)
  );

  // result port
  rgd_tile_result u_result (
    .clk        (clk_gated),
    .rst        (local_rst),
    .first      (result_first),
    .words      (result_words),
    .res_ready  (res_ready),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_index  (res_index),
    .last_taken (cube_end)
  );

`ifndef SYNTHESIS
  // Root gate checks. The gate latches its enable while clk is low, so the
  // enable seen at a rising edge tells whether the gated branch takes it.
  logic             check_armed = 1'b0;
  logic             gate_closed;
  logic [2:0]       face_arrival;
  logic [2:0]       face_held;
  logic [2:0]       face_closed = '0;
  logic [2:0][63:0] face_port_data;
  logic [2:0][63:0] face_held_data;
  logic [2:0][63:0] face_closed_data;

  assign gate_closed = check_armed && !local_rst && !gate_enable && !scan_en;
  assign face_arrival = {face_s_i_valid, face_e_i_valid && has_east, face_w_i_valid && has_west};
  assign face_held = {spine_valid, east_valid, west_valid};
  assign face_port_data = {face_s_i_data, face_e_i_data, face_w_i_data};
  assign face_held_data = {spine_data, east_data, west_data};

  always @(posedge clk) begin
    if (local_rst === 1'b1) begin
      check_armed <= 1'b1;
    end
    face_closed <= gate_closed ? face_arrival : 3'd0;
    face_closed_data <= face_port_data;

    if (gate_closed) begin
      assert (!(ld_valid && ld_ready))
        else $error("load beat accepted while the root gate is closed");
      assert (!(consume_west || consume_east || consume_spine))
        else $error("face message consumed while the root gate is closed");
    end

    // a message that arrives behind the closed gate is held for the sequencer
    for (int face = 0; face < 3; face++) begin
      if (face_closed[face]) begin
        assert (face_held[face] && face_held_data[face] == face_closed_data[face])
          else $error("%s face message lost while the root gate is closed", face == 0 ? "west" : face == 1 ? "east" : "spine");
      end
    end
  end
`endif

endmodule
