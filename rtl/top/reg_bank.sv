module reg_bank #(
  parameter int CUBE_EDGE = 8
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        request,
  input  logic        request_write,
  input  logic [9:0]  request_addr,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic [31:0] response_rdata,
  output logic        response_error,

  output logic [63:0] slot_live,
  output logic [63:0] slot_start,
  input  logic [63:0] slot_busy,
  output logic [2:0]  radius,
  input  logic        pipeline_empty,

  input  logic        dropped,
  input  logic        malformed,
  input  logic        frame_sent,
  input  logic        latency_valid,
  input  logic [7:0]  latency,

  output logic        test_start,
  input  logic        test_running,
  input  logic        test_done,
  input  logic        test_fail,
  input  logic [4:0]  test_index
);

  localparam logic [2:0] RADIUS_MAX = 3'(CUBE_EDGE / 2);
  localparam logic [31:0] IDENTIFIER = 32'h5247_0000 + 32'(CUBE_EDGE);

  // word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_ACTIVE = 10'h003;
  localparam logic [9:0] ADDR_LIVE0 = 10'h004;
  localparam logic [9:0] ADDR_LIVE1 = 10'h005;
  localparam logic [9:0] ADDR_STATE0 = 10'h008;
  localparam logic [9:0] ADDR_STATE1 = 10'h009;
  localparam logic [9:0] ADDR_STATE2 = 10'h00a;
  localparam logic [9:0] ADDR_STATE3 = 10'h00b;
  localparam logic [9:0] ADDR_DROPPED = 10'h00c;
  localparam logic [9:0] ADDR_MALFORMED = 10'h00d;
  localparam logic [9:0] ADDR_WINDOWS = 10'h00e;
  localparam logic [9:0] ADDR_CUBE_LAT = 10'h00f;
  localparam logic [9:0] ADDR_TEST_CTRL = 10'h010;
  localparam logic [9:0] ADDR_TEST_STATUS = 10'h011;

  localparam logic [1:0] SLOT_IDLE = 2'd0;
  localparam logic [1:0] SLOT_LIVE = 2'd1;
  localparam logic [1:0] SLOT_DRAINING = 2'd2;

  logic             request_seen;
  logic             armed;
  logic             accept;
  logic             execute;
  logic             access_write;
  logic [9:0]       access_addr;
  logic [31:0]      access_wdata;
  logic             access_ctrl;
  logic             access_live;
  logic             access_high;
  logic             access_test;
  logic             access_read_only;

  logic [63:0][1:0] state;
  logic [63:0]      slot_draining;
  logic             any_active;
  logic             empty;
  logic [31:0]      dropped_count;
  logic [31:0]      malformed_count;
  logic [31:0]      window_count;
  logic [7:0]       cube_latency;

  logic [31:0]      read_value;
  logic             error;
  logic             access_cube_lat;
  logic             access_active;
  logic             clear_latency;
  logic             response_fault;
  logic             write_ctrl;
  logic             write_live;
  logic             write_test;
  logic [63:0]      live_mask;
  logic [63:0]      live_value;
  logic [63:0]      setting;

  // The request from the APB clock domain passes a synchronizer that has no
  // reset of its own, so that it shows the request as it is in the first
  // cycle after the core leaves reset.
  rgd_sync u_request_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (request),
    .q   (request_seen)
  );

  // A request that is already high when the core leaves reset belongs to an
  // access that the APB side ends with an error, so it must fall first.
  assign accept = request_seen && armed && !execute;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      execute <= 1'b0;
      acknowledge <= 1'b0;
    end
    else begin
      if (!request_seen) begin
        armed <= 1'b1;
      end
      else if (accept) begin
        armed <= 1'b0;
      end
      execute <= accept;
      if (execute) begin
        acknowledge <= 1'b1;
      end
      else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // the address is decoded as the access is taken, since its fields are
  // stable while the request is high
  always_ff @(posedge clk) begin
    if (accept) begin
      access_write <= request_write;
      access_addr <= request_addr;
      access_wdata <= request_wdata;
      access_ctrl <= request_addr == ADDR_CTRL;
      access_live <= request_addr == ADDR_LIVE0 || request_addr == ADDR_LIVE1;
      access_high <= request_addr == ADDR_LIVE1;
      access_test <= request_addr == ADDR_TEST_CTRL;
      access_read_only <= request_addr == ADDR_ID || request_addr == ADDR_STATUS
                       || (request_addr >= ADDR_STATE0 && request_addr <= ADDR_CUBE_LAT)
                       || request_addr == ADDR_TEST_STATUS;
    end
  end

  // CUBE_LAT is decoded from the registered address, so that the write that
  // clears it needs no register of its own
  assign access_cube_lat = access_addr == ADDR_CUBE_LAT;
  assign clear_latency = execute && access_write && access_cube_lat;

  // ACTIVE is decoded from the registered address too, so that the change
  // adds no register
  assign access_active = access_addr == ADDR_ACTIVE;

  // slot summaries
  for (genvar s = 0; s < 64; s++) begin : g_summary
    assign slot_live[s] = state[s] == SLOT_LIVE;
    assign slot_draining[s] = state[s] == SLOT_DRAINING;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      any_active <= 1'b0;
      empty <= 1'b1;
    end
    else begin
      any_active <= state != '0;
      empty <= pipeline_empty;
    end
  end

  // read values
  always_comb begin
    case (access_addr)
      ADDR_ID: read_value = IDENTIFIER;
      ADDR_CTRL: read_value = 32'(radius);
      ADDR_STATUS: read_value = {30'd0, test_running, empty};
      ADDR_ACTIVE: read_value = {31'd0, any_active};
      ADDR_LIVE0: read_value = slot_live[31:0];
      ADDR_LIVE1: read_value = slot_live[63:32];
      ADDR_STATE0: read_value = state[15:0];
      ADDR_STATE1: read_value = state[31:16];
      ADDR_STATE2: read_value = state[47:32];
      ADDR_STATE3: read_value = state[63:48];
      ADDR_DROPPED: read_value = dropped_count;
      ADDR_MALFORMED: read_value = malformed_count;
      ADDR_WINDOWS: read_value = window_count;
      ADDR_CUBE_LAT: read_value = 32'(cube_latency);
      ADDR_TEST_STATUS: read_value = {19'd0, test_index, 5'd0, test_fail, test_done, test_running};
      default: read_value = 32'd0;
    endcase
  end

  // access checks
  assign live_mask = access_high ? {32'hffff_ffff, 32'd0} : {32'd0, 32'hffff_ffff};
  assign live_value = {access_wdata, access_wdata} & live_mask;
  assign setting = live_value & ~slot_live;

  always_comb begin
    error = 1'b0;
    write_ctrl = 1'b0;
    write_live = 1'b0;
    write_test = 1'b0;
    if (access_read_only) begin
      error = access_write;
    end
    else if (access_ctrl) begin
      if (access_write) begin
        error = access_wdata[2:0] == 3'd0 || access_wdata[2:0] > RADIUS_MAX || any_active;
        write_ctrl = !error;
      end
    end
    else if (access_live) begin
      if (access_write) begin
        error = (setting & slot_draining) != 64'd0 || (test_running && setting != 64'd0);
        write_live = !error;
      end
    end
    else if (access_test) begin
      if (access_write && access_wdata[0]) begin
        error = test_running || any_active || !empty;
        write_test = !error;
      end
    end
    else if (access_active) begin
      error = access_write;
    end
    else begin
      error = 1'b1;
    end
  end

  // a write to CUBE_LAT clears it and ends without an error
  assign response_fault = error && !(access_write && access_cube_lat);

  always_ff @(posedge clk) begin
    if (rst) begin
      response_rdata <= 32'd0;
      response_error <= 1'b0;
    end
    else if (execute) begin
      response_rdata <= (access_write || error) ? 32'd0 : read_value;
      response_error <= response_fault;
    end
  end

  // configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      radius <= RADIUS_MAX;
    end
    else if (execute && write_ctrl) begin
      radius <= access_wdata[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      test_start <= 1'b0;
    end
    else begin
      test_start <= execute && write_test;
    end
  end

  // slot states
  // A write that makes a slot live raises slot_start for one cycle, in which
  // the input stage clears the slot's window state, and the slot reads as
  // live only from the next cycle, so that a round opening meanwhile is
  // dropped whole and a later one starts the slot's first window.
  for (genvar s = 0; s < 64; s++) begin : g_state
    always_ff @(posedge clk) begin
      if (rst) begin
        state[s] <= SLOT_IDLE;
        slot_start[s] <= 1'b0;
      end
      else begin
        slot_start[s] <= 1'b0;
        if (slot_start[s]) begin
          state[s] <= SLOT_LIVE;
        end
        if (execute && write_live && live_mask[s]) begin
          if (live_value[s] && state[s] == SLOT_IDLE) begin
            slot_start[s] <= 1'b1;
          end
          else if (!live_value[s] && state[s] == SLOT_LIVE) begin
            state[s] <= SLOT_DRAINING;
          end
        end
        if (state[s] == SLOT_DRAINING && !slot_busy[s]) begin
          state[s] <= SLOT_IDLE;
        end
      end
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (rst) begin
      dropped_count <= 32'd0;
      malformed_count <= 32'd0;
      window_count <= 32'd0;
      cube_latency <= 8'd0;
    end
    else begin
      if (dropped) begin
        dropped_count <= dropped_count + 32'd1;
      end
      if (malformed) begin
        malformed_count <= malformed_count + 32'd1;
      end
      if (frame_sent) begin
        window_count <= window_count + 32'd1;
      end
      if (clear_latency) begin
        cube_latency <= latency_valid ? latency : 8'd0;
      end
      else if (latency_valid && latency > cube_latency) begin
        cube_latency <= latency;
      end
    end
  end

endmodule
