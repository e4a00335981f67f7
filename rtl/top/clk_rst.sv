module clk_rst (
  input  logic       clk,
  input  logic       pclk,
  input  logic       rst_n,
  input  logic       presetn,
  input  logic       scan_en,
  input  logic       scan_mode,

  input  logic       input_enable,
  input  logic       load_enable,
  input  logic       sched_enable,
  input  logic       collect_enable,
  input  logic       coarse_enable,
  input  logic       frame_enable,
  input  logic       output_enable,
  input  logic       chain_enable,
  input  logic       record_enable,
  input  logic       memory_test_enable,

  output logic       clk_always,
  output logic       clk_input,
  output logic       clk_load,
  output logic       clk_sched,
  output logic       clk_collect,
  output logic       clk_coarse,
  output logic       clk_frame,
  output logic       clk_output,
  output logic       clk_chain,
  output logic       clk_record,
  output logic       clk_test,

  output logic       reset_input,
  output logic       reset_load,
  output logic       reset_sched,
  output logic       reset_collect,
  output logic       reset_coarse,
  output logic       reset_frame,
  output logic       reset_output,
  output logic       reset_chain,
  output logic       reset_record,
  output logic       reset_test,
  output logic       reset_bank,
  output logic       reset_memory,
  output logic [7:0] tile_reset,
  output logic       core_reset_state,
  output logic       apb_reset
);

  logic       core_reset;
  logic       gate_reset;
  logic [2:0] gate_hold;
  logic       gate_open;

  // always-enabled twin of the stage gates, for the always-on registers
  rgd_clock_gate u_gate_always (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (clk_always)
  );

  // reset synchronizers
  rgd_reset_sync u_core_reset_sync (
    .clk       (clk_always),
    .reset_n   (rst_n),
    .scan_mode (scan_mode),
    .reset     (core_reset)
  );

  rgd_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .reset_n   (presetn),
    .scan_mode (scan_mode),
    .reset     (apb_reset)
  );

  // registered copies of the core reset
  always_ff @(posedge clk_always) begin
    reset_input <= core_reset;
    reset_load <= core_reset;
    reset_sched <= core_reset;
    reset_collect <= core_reset;
    reset_coarse <= core_reset;
    reset_frame <= core_reset;
    reset_output <= core_reset;
    reset_chain <= core_reset;
    reset_record <= core_reset;
    reset_test <= core_reset;
    reset_bank <= core_reset;
    reset_memory <= core_reset;
    tile_reset <= {8{core_reset}};
    core_reset_state <= core_reset;
    gate_reset <= core_reset;
  end

  // Registers reset synchronously, so every stage gate stays open while the
  // copies are asserted and for four cycles after they are released.
  always_ff @(posedge clk_always) begin
    if (gate_reset) begin
      gate_hold <= 3'd4;
    end
    else if (gate_hold != 3'd0) begin
      gate_hold <= gate_hold - 3'd1;
    end
  end

  assign gate_open = gate_reset || gate_hold != 3'd0;

  // stage root gates
  rgd_clock_gate u_gate_input (
    .clk         (clk),
    .enable      (input_enable || gate_open),
    .test_enable (scan_en),
    .gated_clk   (clk_input)
  );

  rgd_clock_gate u_gate_load (
    .clk         (clk),
    .enable      (load_enable || gate_open),
    .test_enable (scan_en),
    .gated_clk   (clk_load)
  );

  rgd_clock_gate u_gate_sched (
    .clk         (clk),
    .enable      (sched_enable || gate_open),
    .test_enable (scan_en),
    .gated_clk   (clk_sched)
  );

  rgd_clock_gate u_gate_collect (
    .clk         (clk),
    .enable      (collect_enable || gate_open),
    .test_enable (scan_en),
    .gated_clk   (clk_collect)
  );

  rgd_clock_gate u_gate_coarse (
    .clk         (clk),
    .enable      (coarse_enable || gate_open),
    .test_enable (scan_en),
    .gated_clk   (clk_coarse)
  );

  rgd_clock_gate u_gate_frame (
    .clk         (clk),
    .enable      (frame_enable || gate_open),
    .test_enable (scan_en),
    .gated_clk   (clk_frame)
  );

  rgd_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (output_enable || gate_open),
    .test_enable (scan_en),
    .gated_clk   (clk_output)
  );

  rgd_clock_gate u_gate_chain (
    .clk         (clk),
    .enable      (chain_enable || gate_open),
    .test_enable (scan_en),
    .gated_clk   (clk_chain)
  );

  rgd_clock_gate u_gate_record (
    .clk         (clk),
    .enable      (record_enable || gate_open),
    .test_enable (scan_en),
    .gated_clk   (clk_record)
  );

  rgd_clock_gate u_gate_test (
    .clk         (clk),
    .enable      (memory_test_enable || gate_open),
    .test_enable (scan_en),
    .gated_clk   (clk_test)
  );

endmodule
