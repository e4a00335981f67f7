`timescale 1ns/1ps

module tile_gate_tb;

  localparam real CLK_PERIOD_NS = 0.714;
  localparam int RESET_CLK = 16;
  localparam int IDLE_CLK = 40;
  localparam int READY_WAIT_CLK = 100;

  logic clk = 1'b0;
  logic rst = 1'b1;

  logic        ld_valid = 1'b0;
  logic        ld_ready;
  logic [63:0] ld_data = '0;
  logic        ld_last = 1'b0;
  logic        face_e_i_valid = 1'b0;
  logic [63:0] face_e_i_data = '0;
  logic        face_w_i_valid = 1'b0;
  logic [63:0] face_w_i_data = '0;
  logic        face_s_i_valid = 1'b0;
  logic [63:0] face_s_i_data = '0;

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

  // an inner north tile, so that all three faces have a neighbour
  rgd_tile dut (
    .clk            (clk),
    .rst            (rst),
    .pos_row        (1'b1),
    .pos_col        (2'd1),
    .radius         (3'd4),
    .ld_valid       (ld_valid),
    .ld_ready       (ld_ready),
    .ld_data        (ld_data),
    .ld_last        (ld_last),
    .start          (1'b0),
    .done           (done),
    .res_valid      (res_valid),
    .res_ready      (1'b1),
    .res_data       (res_data),
    .res_index      (res_index),
    .face_e_o_valid (face_e_o_valid),
    .face_e_o_kind  (face_e_o_kind),
    .face_e_o_data  (face_e_o_data),
    .face_e_i_valid (face_e_i_valid),
    .face_e_i_kind  (2'd1),
    .face_e_i_data  (face_e_i_data),
    .face_w_o_valid (face_w_o_valid),
    .face_w_o_kind  (face_w_o_kind),
    .face_w_o_data  (face_w_o_data),
    .face_w_i_valid (face_w_i_valid),
    .face_w_i_kind  (2'd1),
    .face_w_i_data  (face_w_i_data),
    .face_s_o_valid (face_s_o_valid),
    .face_s_o_kind  (face_s_o_kind),
    .face_s_o_data  (face_s_o_data),
    .face_s_i_valid (face_s_i_valid),
    .face_s_i_kind  (2'd1),
    .face_s_i_data  (face_s_i_data),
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

  task automatic expect_closed(input string step);
    if (dut.gate_enable !== 1'b0) begin
      $display("GATE FAIL: root gate enable is %b before the %s", dut.gate_enable, step);
      $fatal(1, "root gate not closed");
    end
  endtask

  initial begin
    int waited;

    $timeformat(-9, 3, " ns", 0);
    repeat (RESET_CLK) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    repeat (IDLE_CLK) @(negedge clk);

    // a face message taken by the sequencer behind the closed gate, forced
    if ($test$plusargs("consume_closed")) begin
      expect_closed("forced consume");
      force dut.consume_spine = 1'b1;
      @(negedge clk);
      release dut.consume_spine;
      @(negedge clk);
    end

    // one message on each face, in the same cycle
    expect_closed("face messages");
    face_e_i_valid = 1'b1;
    face_e_i_data = 64'h0123_4567_89ab_cdef;
    face_w_i_valid = 1'b1;
    face_w_i_data = 64'hfedc_ba98_7654_3210;
    face_s_i_valid = 1'b1;
    face_s_i_data = 64'h5a5a_0f0f_a5a5_f0f0;
    @(negedge clk);
    face_e_i_valid = 1'b0;
    face_w_i_valid = 1'b0;
    face_s_i_valid = 1'b0;
    repeat (IDLE_CLK) @(negedge clk);

    // a load beat held until it is taken
    expect_closed("load beat");
    ld_valid = 1'b1;
    ld_data = 64'h0000_0000_0000_8001;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (ld_ready !== 1'b1 && waited < READY_WAIT_CLK);
    @(negedge clk);
    ld_valid = 1'b0;
    if (waited >= READY_WAIT_CLK) begin
      $display("GATE FAIL: the load beat was not taken in %0d cycles", READY_WAIT_CLK);
      $fatal(1, "no ld_ready");
    end
    $display("load beat taken after %0d cycles", waited);
    repeat (8) @(negedge clk);

    $display("GATE PASS");
    $finish;
  end

  initial begin
    #500;
    $display("GATE FAIL: watchdog");
    $fatal(1, "root gate bench did not finish");
  end

endmodule
