module apb_if (
  input  logic        pclk,
  input  logic        rst,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_addr,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error,
  input  logic        core_reset
);

  typedef enum logic [1:0] {
    IDLE,
    OPEN,
    WAIT,
    CLOSE
  } state_t;

  state_t      state;
  logic [1:0]  settle;
  logic        settled;
  logic        acknowledge_seen;
  logic        core_in_reset;
  logic        failed;
  logic [31:0] read_value;
  logic        read_error;

  rgd_sync u_acknowledge_sync (
    .clk (pclk),
    .rst (rst),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  rgd_sync u_core_reset_sync (
    .clk (pclk),
    .rst (rst),
    .d   (core_reset),
    .q   (core_in_reset)
  );

  // The synchronizers show the core side only two cycles after an APB
  // reset, and no access goes past OPEN before then.
  always_ff @(posedge pclk) begin
    if (rst) begin
      settle <= 2'd0;
    end
    else if (!settled) begin
      settle <= settle + 2'd1;
    end
  end

  assign settled = settle == 2'd2;

  // An access that meets a core reset drops its request and waits for the
  // acknowledge to fall before it ends with an error, so the core never
  // performs it after leaving reset.
  always_ff @(posedge pclk) begin
    if (rst) begin
      state <= IDLE;
      request <= 1'b0;
      failed <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'd0;
    end
    else begin
      pready <= 1'b0;
      case (state)
        IDLE: begin
          if (psel && !pready) begin
            state <= OPEN;
            failed <= 1'b0;
          end
        end
        OPEN: begin
          if (settled && core_in_reset) begin
            failed <= 1'b1;
            state <= CLOSE;
          end
          else if (settled && !acknowledge_seen) begin
            request <= 1'b1;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (core_in_reset) begin
            failed <= 1'b1;
            request <= 1'b0;
            state <= CLOSE;
          end
          else if (acknowledge_seen) begin
            request <= 1'b0;
            state <= CLOSE;
          end
        end
        CLOSE: begin
          if (core_in_reset) begin
            failed <= 1'b1;
          end
          if (!acknowledge_seen && psel && penable) begin
            state <= IDLE;
            pready <= 1'b1;
            pslverr <= failed || core_in_reset || read_error;
            prdata <= (failed || core_in_reset || request_write) ? 32'd0 : read_value;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge pclk) begin
    if (state == IDLE && psel && !pready) begin
      request_write <= pwrite;
      request_addr <= paddr[11:2];
      request_wdata <= pwdata;
    end
  end

  // the core holds its response while the acknowledge is high
  always_ff @(posedge pclk) begin
    if (state == WAIT && acknowledge_seen) begin
      read_value <= response_rdata;
      read_error <= response_error;
    end
    else if (state == OPEN) begin
      read_error <= 1'b0;
    end
  end

endmodule
