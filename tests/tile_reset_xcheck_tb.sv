`timescale 1ns/1ps

module tile_reset_xcheck_tb;

  localparam real CLK_PERIOD_NS = 0.714;
  localparam int RESET_CLK = 16;
  localparam int RESET_REACH_CLK = 4;
  localparam int RELEASE_CLK = 8;
  localparam int WATCH_CLK = 600;
  localparam int REPORT_LIMIT = 10;

  logic clk = 1'b0;
  logic rst = 1'b1;

  logic        ld_ready;
  logic        done;
  logic        res_valid;
  logic [63:0] res_data;
  logic [2:0]  res_index;
  logic        face_e_o_valid;
  logic [1:0]  face_e_o_kind;
  logic [63:0] face_e_o_data;
  logic        face_w_o_valid;
  logic [1:0]  face_w_o_kind;
  logic [63:0] face_w_o_data;
  logic        face_s_o_valid;
  logic [1:0]  face_s_o_kind;
  logic [63:0] face_s_o_data;
  logic [7:0]  scan_out;

  // a north tile in an inner column, which has all three neighbours
  rgd_tile dut (
    .clk            (clk),
    .rst            (rst),
    .pos_row        (1'b1),
    .pos_col        (2'd1),
    .radius         (3'd4),
    .ld_valid       (1'b0),
    .ld_ready       (ld_ready),
    .ld_data        (64'd0),
    .ld_last        (1'b0),
    .start          (1'b0),
    .done           (done),
    .res_valid      (res_valid),
    .res_ready      (1'b1),
    .res_data       (res_data),
    .res_index      (res_index),
    .face_e_o_valid (face_e_o_valid),
    .face_e_o_kind  (face_e_o_kind),
    .face_e_o_data  (face_e_o_data),
    .face_e_i_valid (1'b0),
    .face_e_i_kind  (2'd0),
    .face_e_i_data  (64'd0),
    .face_w_o_valid (face_w_o_valid),
    .face_w_o_kind  (face_w_o_kind),
    .face_w_o_data  (face_w_o_data),
    .face_w_i_valid (1'b0),
    .face_w_i_kind  (2'd0),
    .face_w_i_data  (64'd0),
    .face_s_o_valid (face_s_o_valid),
    .face_s_o_kind  (face_s_o_kind),
    .face_s_o_data  (face_s_o_data),
    .face_s_i_valid (1'b0),
    .face_s_i_kind  (2'd0),
    .face_s_i_data  (64'd0),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  initial begin
    forever begin
      #(CLK_PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  int unsigned reset_clk = 0;
  int unsigned errors = 0;
  int unsigned samples = 0;
  bit watch = 1'b0;

  always @(posedge clk) begin
    reset_clk <= rst === 1'b1 ? reset_clk + 1 : 0;
  end

  task automatic report(input string text);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("%0t: %s", $realtime, text);
    end
  endtask

  task automatic known(input string name, input logic value);
    if ($isunknown(value)) begin
      report($sformatf("%s is %b", name, value));
    end
  endtask

  always @(negedge clk) begin
    if (reset_clk >= RESET_REACH_CLK && ld_ready !== 1'b0) begin
      report($sformatf("ld_ready is %b in reset", ld_ready));
    end
    if (watch) begin
      samples++;
      known("ld_ready", ld_ready);
      known("done", done);
      known("res_valid", res_valid);
      known("face_e_o_valid", face_e_o_valid);
      known("face_w_o_valid", face_w_o_valid);
      known("face_s_o_valid", face_s_o_valid);
      // In a routed netlist scan_out carries a stitched chain, whose last
      // flop may have no reset, so routed runs define SCAN_STITCHED.
`ifndef SCAN_STITCHED
      if ($isunknown(scan_out)) begin
        report($sformatf("scan_out is %b", scan_out));
      end
`endif
      if (res_valid === 1'b1 && $isunknown({res_index, res_data})) begin
        report("res_index or res_data unknown with res_valid high");
      end
      if (face_e_o_valid === 1'b1 && $isunknown({face_e_o_kind, face_e_o_data})) begin
        report("east face message unknown with its valid high");
      end
      if (face_w_o_valid === 1'b1 && $isunknown({face_w_o_kind, face_w_o_data})) begin
        report("west face message unknown with its valid high");
      end
      if (face_s_o_valid === 1'b1 && $isunknown({face_s_o_kind, face_s_o_data})) begin
        report("spine face message unknown with its valid high");
      end
    end
  end

  // every register starts unknown
  initial begin
    $timeformat(-9, 3, " ns", 0);
    repeat (RESET_CLK) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    repeat (RELEASE_CLK) @(posedge clk);
    watch = 1'b1;
    repeat (WATCH_CLK) @(posedge clk);

    $display("samples: %0d", samples);
    if (errors != 0 || samples == 0) begin
      $display("XCHECK FAIL: %0d unknown or wrong control outputs", errors);
      $fatal(1, "tile reset check failed");
    end
    $display("XCHECK PASS");
    $finish;
  end

  initial begin
    #2000;
    $display("XCHECK FAIL: watchdog");
    $fatal(1, "tile reset check did not finish");
  end

endmodule
