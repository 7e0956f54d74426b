// Register request crossing from the host domain to the core domain, four-phase handshake.
module reg_bridge (
  input  logic        host_clk,
  input  logic        core_clk,
  input  logic        host_rst_n,        // host or core reset, synchronized to host_clk
  input  logic        core_rst_n,        // host or core reset, synchronized to core_clk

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

endmodule
