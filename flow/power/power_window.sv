`timescale 1ns/1ps

// Bound into the testbench, this marks the window over which switching
// activity is taken and ends the run at its close. The window follows the
// bench's own measurement (+power_window=bench), a range of accepted syndrome
// rounds (+power_window=rounds:FIRST:LAST) or a range of core clock cycles
// (+power_window=cycles:FIRST:LAST). With +power_probe the run ends where the
// window opens.
module power_window (
  input logic clk,
  input logic rst_n,
  input logic syn_valid,
  input logic syn_ready,
  input logic syn_last,
  input bit   measuring
);

  string       kind = "";
  string       spec = "";
  int unsigned first = 0;
  int unsigned last = 0;
  real         expected_start_ns = -1.0;
  real         start_ns = 0.0;
  bit          open = 1'b0;
  bit          active = 1'b0;
  int unsigned cycles = 0;
  int unsigned rounds = 0;
  int unsigned window_cycles = 0;
  bit          round_start = 1'b1;
  bit          probe = 1'b0;

  initial begin
    if ($value$plusargs("power_window=%s", spec)) begin
      active = 1'b1;
      if (spec == "bench") begin
        kind = "bench";
      end else if ($sscanf(spec, "rounds:%d:%d", first, last) == 2) begin
        kind = "rounds";
      end else if ($sscanf(spec, "cycles:%d:%d", first, last) == 2) begin
        kind = "cycles";
      end else begin
        $fatal(1, "POWER bad window %s", spec);
      end
      if (kind != "bench" && last <= first) begin
        $fatal(1, "POWER empty window %s", spec);
      end
      void'($value$plusargs("power_from_ns=%f", expected_start_ns));
      probe = $test$plusargs("power_probe");
    end
  end

  task automatic open_window();
    start_ns = $realtime;
    open = 1'b1;
    window_cycles = 0;
    $display("POWER WINDOW START %0.3f", start_ns);
    if (probe) begin
      $display("POWER PROBE PASS");
      $finish;
    end

    // The simulator starts taking activity at a time given before the run,
    // so a run whose window opens elsewhere is of no use.
    if (expected_start_ns >= 0.0 && (start_ns - expected_start_ns > 0.0005 || expected_start_ns - start_ns > 0.0005)) begin
      $fatal(1, "POWER window opened at %0.3f ns, activity taken from %0.3f ns", start_ns, expected_start_ns);
    end
  endtask

  task automatic close_window();
    $display("POWER WINDOW END %0.3f", $realtime);
    $display("POWER WINDOW CYCLES %0d", window_cycles);
    $display("POWER WINDOW PASS");
    $finish;
  endtask

  // The bench drives a quarter period after the rising edge, so a beat that
  // is valid and ready at the falling edge is taken at the next rising one.
  always @(negedge clk) begin
    if (active) begin
      if (open) begin
        window_cycles++;
      end
      if (rst_n === 1'b1 && syn_valid === 1'b1 && syn_ready === 1'b1) begin
        if (round_start) begin
          if (kind == "rounds" && !open && rounds == first) begin
            open_window();
          end else if (kind == "rounds" && open && rounds == last) begin
            close_window();
          end
          rounds++;
        end
        round_start = syn_last === 1'b1;
      end
      if (kind == "cycles" && !open && cycles == first) begin
        open_window();
      end else if (kind == "cycles" && open && cycles == last) begin
        close_window();
      end
      cycles++;
    end
  end

  always @(posedge measuring) begin
    if (active && kind == "bench" && !open) begin
      open_window();
    end
  end

  always @(negedge measuring) begin
    if (active && kind == "bench" && open) begin
      close_window();
    end
  end

endmodule

bind rgd_tb power_window u_power_window (
  .clk       (clk),
  .rst_n     (rst_n),
  .syn_valid (syn_valid),
  .syn_ready (syn_ready),
  .syn_last  (syn_last),
  .measuring (measuring)
);
