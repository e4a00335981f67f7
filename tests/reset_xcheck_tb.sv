`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CLK_PERIOD_NS = 0.714;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam int CORE_RESET_CLK = 40;
  localparam int CORE_RESET_PCLK = 3;
  localparam int APB_RESET_PCLK = 3;
  localparam int RESET_REACH_CLK = 4;
  localparam int RELEASE_CLK = 8;
  localparam int RELEASE_PCLK = 4;
  localparam int WATCH_CLK = 600;
  localparam int REPORT_LIMIT = 10;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic [127:0] corr_data;
  logic [5:0]   corr_slot;
  logic         corr_valid;
  logic         corr_last;
  logic         syn_ready;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [7:0]   scan_out;

  rgd_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .syn_valid   (1'b0),
    .syn_ready   (syn_ready),
    .syn_data    (128'd0),
    .syn_slot    (6'd0),
    .syn_last    (1'b0),
    .corr_valid  (corr_valid),
    .corr_ready  (1'b1),
    .corr_data   (corr_data),
    .corr_slot   (corr_slot),
    .corr_last   (corr_last),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // clocks
  // pclk starts off a clk edge, so that the two domains never line up
  initial begin
    forever begin
      #(CLK_PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #3.137;
    forever begin
      #(PCLK_PERIOD_NS / 2.0);
      pclk = ~pclk;
    end
  end

  // check state
  string phase = "power-up";
  bit core_watch = 1'b0;
  bit apb_watch = 1'b0;
  int unsigned clk_cycle = 0;
  int unsigned reset_clk = 0;
  int unsigned errors = 0;
  int unsigned data_unknown = 0;
  int unsigned core_samples = 0;
  int unsigned apb_samples = 0;

  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
    reset_clk <= rst_n === 1'b0 ? reset_clk + 1 : 0;
  end

  task automatic report(input string text);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("%0t, %s, clk cycle %0d: %s", $realtime, phase, clk_cycle, text);
    end
  endtask

  // core outputs, sampled between clk edges
  always @(negedge clk) begin
    if (reset_clk >= RESET_REACH_CLK) begin
      if (syn_ready !== 1'b0) begin
        report($sformatf("syn_ready is %b in core reset", syn_ready));
      end
      if (corr_valid !== 1'b0) begin
        report($sformatf("corr_valid is %b in core reset", corr_valid));
      end
    end
    if (core_watch) begin
      core_samples++;
      if ($isunknown(syn_ready)) begin
        report($sformatf("syn_ready is %b", syn_ready));
      end
      if ($isunknown(corr_valid)) begin
        report($sformatf("corr_valid is %b", corr_valid));
      end
      if ($isunknown(corr_last)) begin
        report($sformatf("corr_last is %b", corr_last));
      end
      // In a routed netlist scan_out carries a stitched chain, whose last
      // flop may have no reset, so routed runs define SCAN_STITCHED.
`ifndef SCAN_STITCHED
      if ($isunknown(scan_out)) begin
        report($sformatf("scan_out is %b", scan_out));
      end
`endif
      if (corr_valid === 1'b1 && $isunknown({corr_slot, corr_data})) begin
        report("corr_slot or corr_data unknown with corr_valid high");
      end
      if ($isunknown({corr_slot, corr_data})) begin
        data_unknown++;
      end
    end
  end

  // APB outputs, sampled between pclk edges
  always @(negedge pclk) begin
    if (apb_watch) begin
      apb_samples++;
      if ($isunknown(apb_pready)) begin
        report($sformatf("apb_pready is %b", apb_pready));
      end
      if ($isunknown(apb_pslverr)) begin
        report($sformatf("apb_pslverr is %b", apb_pslverr));
      end
      if (apb_pready === 1'b1 && $isunknown(apb_prdata)) begin
        report("apb_prdata unknown with apb_pready high");
      end
    end
  end

  // resets are held for their minimum and released between clock edges
  task automatic release_core_reset();
    fork
      repeat (CORE_RESET_CLK) @(posedge clk);
      repeat (CORE_RESET_PCLK) @(posedge pclk);
    join
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic release_apb_reset();
    repeat (APB_RESET_PCLK) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
  endtask

  task automatic settle();
    fork
      begin
        repeat (RELEASE_CLK) @(posedge clk);
        core_watch = 1'b1;
      end
      begin
        repeat (RELEASE_PCLK) @(posedge pclk);
        apb_watch = 1'b1;
      end
    join
    repeat (WATCH_CLK) @(posedge clk);
  endtask

  // every register starts unknown, and both resets are low from time zero
  initial begin
    $timeformat(-9, 3, " ns", 0);
    fork
      release_core_reset();
      release_apb_reset();
    join
    settle();

    phase = "core reset alone";
    @(negedge clk);
    rst_n = 1'b0;
    release_core_reset();
    settle();

    phase = "APB reset alone";
    @(negedge pclk);
    presetn = 1'b0;
    release_apb_reset();
    settle();

    $display("samples: %0d core, %0d APB; corr_slot or corr_data unknown in %0d core samples",
             core_samples, apb_samples, data_unknown);
    if (errors != 0 || core_samples == 0 || apb_samples == 0) begin
      $display("XCHECK FAIL: %0d unknown or wrong control outputs", errors);
      $fatal(1, "reset check failed");
    end
    $display("XCHECK PASS");
    $finish;
  end

  // watchdog
  initial begin
    #20000;
    $display("XCHECK FAIL: watchdog");
    $fatal(1, "reset check did not finish");
  end

endmodule
