`timescale 1ns/1ps

module reg_bank_tb;

  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 12;
  localparam int ACKNOWLEDGE_LIMIT = 20;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [2:0] RADIUS_RESET = 3'd4;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        request = 1'b0;
  logic        request_write = 1'b0;
  logic [9:0]  request_addr = '0;
  logic [31:0] request_wdata = '0;
  logic        acknowledge;
  logic [31:0] response_rdata;
  logic        response_error;
  logic [63:0] slot_live;
  logic [63:0] slot_start;
  logic [2:0]  radius;
  logic        test_start;

  reg_bank #(
    .CUBE_EDGE (8)
  ) dut (
    .clk            (clk),
    .rst            (rst),
    .request        (request),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .slot_live      (slot_live),
    .slot_start     (slot_start),
    .slot_busy      (64'd0),
    .radius         (radius),
    .pipeline_empty (1'b1),
    .dropped        (1'b0),
    .malformed      (1'b0),
    .frame_sent     (1'b0),
    .latency_valid  (1'b0),
    .latency        (8'd0),
    .test_start     (test_start),
    .test_running   (1'b0),
    .test_done      (1'b0),
    .test_fail      (1'b0),
    .test_index     (5'd0)
  );

  always #0.357 clk = ~clk;

  int unsigned cycle = 0;
  string       step = "";
  bit          guarded = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string reason);
    $display("BANK FAIL %s, cycle %0d: %s", step, cycle, reason);
    $error("%s", reason);
    $finish;
  endtask

  // A request held across the reset's release belongs to an access that the
  // APB side ends with an error, so the core must neither acknowledge nor
  // perform it.
  always @(negedge clk) begin
    if (guarded && !rst) begin
      if (acknowledge !== 1'b0) begin
        fail("request held across the reset release was acknowledged");
      end
      if (radius !== RADIUS_RESET) begin
        fail($sformatf("CTRL changed to %0d by a request held across the reset release", radius));
      end
    end
  end

  task automatic clk_step(input int unsigned count = 1);
    repeat (count) @(posedge clk);
    #0.1;
  endtask

  // a four-phase write of CTRL
  task automatic write_ctrl(input logic [2:0] value);
    int unsigned waited;
    request_write = 1'b1;
    request_addr = ADDR_CTRL;
    request_wdata = 32'(value);
    request = 1'b1;
    waited = 0;
    while (acknowledge !== 1'b1) begin
      clk_step();
      waited++;
      if (waited > ACKNOWLEDGE_LIMIT) begin
        fail("write of CTRL not acknowledged");
      end
    end
    request = 1'b0;
    while (acknowledge !== 1'b0) begin
      clk_step();
      waited++;
      if (waited > 2 * ACKNOWLEDGE_LIMIT) begin
        fail("acknowledge did not fall");
      end
    end
  endtask

  // The request rises lead cycles before the reset falls and stays high for
  // hold cycles after it. A request that rose less than two cycles before
  // the release is still inside the synchronizer and cannot be told from one
  // that rises after it, so the leads start at two.
  task automatic held_across_reset(input int unsigned lead, input int unsigned hold);
    step = $sformatf("request up %0d cycles before the reset release, held %0d cycles after", lead, hold);
    guarded = 1'b0;
    request = 1'b0;
    rst = 1'b1;
    clk_step(RESET_CYCLES);
    if (radius !== RADIUS_RESET) begin
      fail($sformatf("CTRL reads %0d in reset", radius));
    end
    request_write = 1'b1;
    request_addr = ADDR_CTRL;
    request_wdata = 32'd2;
    clk_step(RESET_CYCLES - lead);
    request = 1'b1;
    clk_step(lead);
    rst = 1'b0;
    guarded = 1'b1;
    clk_step(hold);
    request = 1'b0;
    clk_step(SETTLE_CYCLES);
    guarded = 1'b0;

    // a later access is still performed
    write_ctrl(3'd2);
    clk_step(2);
    if (radius !== 3'd2) begin
      fail($sformatf("CTRL reads %0d after a write of 2", radius));
    end
  endtask

  initial begin
    clk_step(2);
    for (int unsigned lead = 2; lead <= RESET_CYCLES; lead++) begin
      for (int unsigned hold = 0; hold <= 6; hold++) begin
        held_across_reset(lead, hold);
      end
    end
    $display("BANK PASS");
    $finish;
  end

endmodule
