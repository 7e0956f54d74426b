// Receive FIFO: host writes port A of a dual-port SRAM, the core reads port B.
module rx_fifo (
  input  logic        host_clk,
  input  logic        core_clk,
  input  logic        host_rst_n,        // host or core reset, synchronized to host_clk
  input  logic        core_rst_n,        // host or core reset, synchronized to core_clk
  input  logic        scan_en,
  input  logic        test_mode,

  // HOST SIDE
  input  logic        wr_valid,
  input  logic [31:0] wr_data,
  output logic [8:0]  free_words,        // host-side count, 0 while blocked
  output logic        blocked,           // synchronized block from the core side

  // CORE SIDE
  output logic        rd_valid,
  output logic [31:0] rd_data,
  input  logic        rd_ready,
  input  logic        flush,             // discard contents and block while high
  input  logic        block,             // MBIST, refuse new packets
  output logic        empty,             // core view
  output logic        reset_seen,        // level, set by a reset of the host side, cleared by clear_reset_seen
  input  logic        clear_reset_seen,

  // MBIST
  input  logic        mbist_clock_select, // port A on core_clk
  input  logic        bist_en_a,
  input  logic        bist_en_b,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_wdata,
  output logic [31:0] bist_rdata_a,
  output logic [31:0] bist_rdata_b
);

endmodule
