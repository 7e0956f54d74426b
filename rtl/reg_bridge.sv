// Register request crossing from the host domain to the core domain, four-phase handshake.
module reg_bridge (
  input  logic        host_clk,
  input  logic        core_clk,
  input  logic        host_rst_n,        // host or core reset, synchronized to host_clk
  input  logic        core_rst_n,        // host or core reset, synchronized to core_clk
  input  logic        scan_en,

  // HOST SIDE
  input  logic        host_req_valid,
  input  logic        host_req_write,
  input  logic [7:0]  host_req_addr,
  input  logic [31:0] host_req_wdata,
  output logic        host_req_done,
  output logic [31:0] host_req_rdata,

  // CORE SIDE
  output logic        core_req,          // one cycle
  output logic        core_write,
  output logic [7:0]  core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_ack,          // one cycle, may come later than core_req
  input  logic [31:0] core_rdata
);

  typedef enum logic [1:0] {
    HOST_IDLE,
    HOST_WAIT_ACK,
    HOST_WAIT_RELEASE
  } host_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_WAIT_ACK,
    CORE_WAIT_RELEASE
  } core_state_t;

  host_state_t host_state;
  core_state_t core_state;
  logic        request;
  logic        request_in_core;
  logic        acknowledge;
  logic        acknowledge_in_host;
  logic        host_take;
  logic        host_data_clk;
  logic        write_held;
  logic [7:0]  addr_held;
  logic [31:0] wdata_held;
  logic        core_take;
  logic        core_data_clk;
  logic        core_answer;
  logic        answer_clk;
  logic [31:0] rdata_held;

  // HOST SIDE
  assign host_take     = (host_state == HOST_IDLE) && host_req_valid;
  assign host_req_done = (host_state == HOST_WAIT_ACK) && acknowledge_in_host;

  sync_bit u_ack_sync (
    .clk  (host_clk),
    .rst_n(host_rst_n),
    .d    (acknowledge),
    .q    (acknowledge_in_host)
  );

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      host_state <= HOST_IDLE;
      request    <= 1'b0;
    end else begin
      case (host_state)
        HOST_IDLE: begin
          if (host_req_valid) begin
            host_state <= HOST_WAIT_ACK;
            request    <= 1'b1;
          end
        end
        HOST_WAIT_ACK: begin
          if (acknowledge_in_host) begin
            host_state <= HOST_WAIT_RELEASE;
            request    <= 1'b0;
          end
        end
        default: begin
          if (!acknowledge_in_host) begin
            host_state <= HOST_IDLE;
          end
        end
      endcase
    end
  end

  // bundled data, stable from the request until the acknowledge
  clock_gate u_host_data_gate (
    .clk        (host_clk),
    .enable     (host_take),
    .test_enable(scan_en),
    .gated_clk  (host_data_clk)
  );

  always_ff @(posedge host_data_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      write_held <= 1'b0;
      addr_held  <= '0;
      wdata_held <= '0;
    end else begin
      write_held <= host_req_write;
      addr_held  <= host_req_addr;
      wdata_held <= host_req_wdata;
    end
  end

  // CORE SIDE
  sync_bit u_req_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (request),
    .q    (request_in_core)
  );

  assign core_take   = (core_state == CORE_IDLE) && request_in_core;
  assign core_answer = (core_state == CORE_WAIT_ACK) && core_ack;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_state  <= CORE_IDLE;
      core_req    <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      core_req <= core_take;
      case (core_state)
        CORE_IDLE: begin
          if (request_in_core) begin
            core_state <= CORE_WAIT_ACK;
          end
        end
        CORE_WAIT_ACK: begin
          if (core_ack) begin
            core_state  <= CORE_WAIT_RELEASE;
            acknowledge <= 1'b1;
          end
        end
        default: begin
          if (!request_in_core) begin
            core_state  <= CORE_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  clock_gate u_core_data_gate (
    .clk        (core_clk),
    .enable     (core_take),
    .test_enable(scan_en),
    .gated_clk  (core_data_clk)
  );

  always_ff @(posedge core_data_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_write <= 1'b0;
      core_addr  <= '0;
      core_wdata <= '0;
    end else begin
      core_write <= write_held;
      core_addr  <= addr_held;
      core_wdata <= wdata_held;
    end
  end

  clock_gate u_answer_gate (
    .clk        (core_clk),
    .enable     (core_answer),
    .test_enable(scan_en),
    .gated_clk  (answer_clk)
  );

  always_ff @(posedge answer_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rdata_held <= '0;
    end else begin
      rdata_held <= core_rdata;
    end
  end

  // read data are stable from the acknowledge until the next request
  assign host_req_rdata = rdata_held;

endmodule
