`timescale 1ns/1ps

`ifndef SCAN_DUT
`define SCAN_DUT rgd_tile
`endif

module scan_reset_tb;

  localparam int CHAINS = 8;
  localparam real CLK_PERIOD_NS = 0.714;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam int CORE_RESET_CLK = 40;
  localparam int CORE_RESET_PCLK = 3;
  localparam int APB_RESET_PCLK = 3;
  localparam int RELEASE_CLK = 8;
  localparam int RELEASE_PCLK = 3;
  localparam int WATCH_CLK = 300;
  localparam int REPORT_LIMIT = 10;

  `include "scan_reset_flops.svh"

  logic [FLOPS-1:0] reference_state;

  logic clk = 1'b0;
  logic shift = 1'b1;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  initial begin
    forever begin
      #((shift ? SHIFT_PERIOD_NS : CLK_PERIOD_NS) / 2.0);
      clk = ~clk;
    end
  end

`ifdef SCAN_PCLK
  // In shift mode pclk is the tester clock, as clk is. Outside it pclk runs
  // free and starts off a clk edge.
  logic apb_clk = 1'b0;
  logic pclk;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  logic         syn_ready;
  logic         corr_valid;
  logic [127:0] corr_data;
  logic [5:0]   corr_slot;
  logic         corr_last;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  initial begin
    #3.137;
    forever begin
      #(PCLK_PERIOD_NS / 2.0);
      apb_clk = ~apb_clk;
    end
  end

  assign pclk = shift ? clk : apb_clk;

  `SCAN_DUT dut (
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
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  logic        rst = 1'b0;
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

  // an inner north tile, with all three neighbours
  `SCAN_DUT dut (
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
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`endif

  string reset_name;
  string load_name;
  string reference_file;
  string names_file;
  bit writing_reference;
  bit watch = 1'b0;
  bit apb_watch = 1'b0;
  int load_shifts;
  int unsigned errors = 0;
  int unsigned samples = 0;
  int unsigned apb_samples = 0;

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

  // control outputs, between clock edges
  always @(negedge clk) begin
    if (watch) begin
      samples++;
      if ($isunknown(scan_out)) begin
        report($sformatf("scan_out is %b", scan_out));
      end
`ifdef SCAN_PCLK
      known("syn_ready", syn_ready);
      known("corr_valid", corr_valid);
      known("corr_last", corr_last);
      if (corr_valid === 1'b1 && $isunknown({corr_slot, corr_data})) begin
        report("corr_slot or corr_data unknown with corr_valid high");
      end
`else
      known("ld_ready", ld_ready);
      known("done", done);
      known("res_valid", res_valid);
      known("face_e_o_valid", face_e_o_valid);
      known("face_w_o_valid", face_w_o_valid);
      known("face_s_o_valid", face_s_o_valid);
      if (res_valid === 1'b1 && $isunknown({res_index, res_data})) begin
        report("res_index or res_data unknown with res_valid high");
      end
`endif
    end
  end

`ifdef SCAN_PCLK
  always @(negedge apb_clk) begin
    if (apb_watch) begin
      apb_samples++;
      known("apb_pready", apb_pready);
      known("apb_pslverr", apb_pslverr);
      if (apb_pready === 1'b1 && $isunknown(apb_prdata)) begin
        report("apb_prdata unknown with apb_pready high");
      end
    end
  end
`endif

  // Every chain is at most load_shifts long, so that many shifts leave every
  // flop with a bit of the pattern.
  task automatic load_chains();
    for (int bit_index = 0; bit_index < load_shifts; bit_index++) begin
      scan_in = load_name == "ones" ? '1 : load_name == "zeros" ? '0 : CHAINS'($urandom);
      @(negedge clk);
    end
    scan_in = '0;
  endtask

  // The state is read on the last cycle of the reset, so that what the
  // reset leaves is seen before the logic moves on.
  task automatic apply_reset();
    @(negedge clk);
    shift = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    repeat (4) @(negedge clk);
`ifdef SCAN_PCLK
    if (reset_name == "apb") begin
      @(negedge apb_clk);
      presetn = 1'b0;
      repeat (APB_RESET_PCLK) @(posedge apb_clk);
      @(negedge apb_clk);
      sample_flops();
      presetn = 1'b1;
    end
    else begin
      @(negedge clk);
      rst_n = 1'b0;
      fork
        repeat (CORE_RESET_CLK) @(posedge clk);
        repeat (CORE_RESET_PCLK) @(posedge apb_clk);
      join
      @(negedge clk);
      sample_flops();
      rst_n = 1'b1;
    end
`else
    @(negedge clk);
    rst = 1'b1;
    repeat (CORE_RESET_CLK) @(posedge clk);
    @(negedge clk);
    sample_flops();
    rst = 1'b0;
`endif
  endtask

  task automatic watch_outputs();
    fork
      begin
        repeat (RELEASE_CLK) @(posedge clk);
        watch = 1'b1;
      end
`ifdef SCAN_PCLK
      begin
        repeat (RELEASE_PCLK) @(posedge apb_clk);
        apb_watch = 1'b1;
      end
`endif
    join
    repeat (WATCH_CLK) @(posedge clk);
    watch = 1'b0;
    apb_watch = 1'b0;
  endtask

  // flops that the reference leaves known must hold its value
  task automatic compare_state();
    int file;
    int checked = 0;
    int mismatches = 0;
    string names [$];
    string line;

    file = $fopen(names_file, "r");
    while (file != 0 && $fgets(line, file)) begin
      names.push_back(line.substr(0, line.len() - 2));
    end
    if (file != 0) begin
      $fclose(file);
    end
    file = $fopen(reference_file, "r");
    if (file == 0 || $fscanf(file, "%b", reference_state) != 1 || names.size() != FLOPS) begin
      $display("SCAN RESET FAIL: no reference in %s or %0d names for %0d flops", reference_file, names.size(), FLOPS);
      $fatal(1, "no reference state");
    end
    $fclose(file);

    for (int index = 0; index < FLOPS; index++) begin
      if (!$isunknown(reference_state[index])) begin
        checked++;
        if (flop_state[index] !== reference_state[index]) begin
          mismatches++;
          report($sformatf("%s: QN is %b after the reset, %b in the reference", names[index],
                           flop_state[index], reference_state[index]));
        end
      end
    end
    $display("flops: %0d, reset by the %s reset: %0d, unknown in the reference: %0d, wrong: %0d",
             FLOPS, reset_name, checked, FLOPS - checked, mismatches);
    if (checked == 0) begin
      report("no flop is reset in the reference");
    end
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("reset=%s", reset_name)) begin
      reset_name = "core";
    end
    if (!$value$plusargs("load=%s", load_name)) begin
      load_name = "random";
    end
    if (!$value$plusargs("load_shifts=%d", load_shifts)) begin
      load_shifts = 0;
    end
    if (!$value$plusargs("names=%s", names_file)) begin
      names_file = "flops.txt";
    end
    writing_reference = $value$plusargs("write_reference=%s", reference_file);
    if (!writing_reference && !$value$plusargs("reference=%s", reference_file)) begin
      $display("SCAN RESET FAIL: no reference given");
      $fatal(1, "no reference");
    end
    if (!writing_reference && (load_shifts < 1 || !(load_name inside {"random", "ones", "zeros"}))) begin
      $display("SCAN RESET FAIL: load %s over %0d shifts", load_name, load_shifts);
      $fatal(1, "no scan load");
    end

    // the reference netlist has no chains and starts unknown
    if (!writing_reference) begin
      load_chains();
      sample_flops();
      $display("after the %s load: %0d of %0d flops known, %0d with QN high", load_name,
               FLOPS - $countbits(flop_state, 1'bx, 1'bz), FLOPS, $countones(flop_state));
      if ($isunknown(flop_state)) begin
        report("the scan load left flops unknown");
      end
    end
    apply_reset();

    if (writing_reference) begin
      int file;
      file = $fopen(reference_file, "w");
      $fwrite(file, "%b\n", flop_state);
      $fclose(file);
      $display("SCAN RESET PASS: reference, %0d of %0d flops known after the %s reset",
               FLOPS - $countbits(flop_state, 1'bx, 1'bz), FLOPS, reset_name);
      $finish;
    end

    compare_state();
    watch_outputs();

    $display("samples: %0d clk, %0d pclk", samples, apb_samples);
    if (errors != 0 || samples == 0) begin
      $display("SCAN RESET FAIL: %0d faults after a %s load and the %s reset", errors, load_name, reset_name);
      $fatal(1, "scan load and reset check failed");
    end
    $display("SCAN RESET PASS: %s load, %s reset", load_name, reset_name);
    $finish;
  end

endmodule
