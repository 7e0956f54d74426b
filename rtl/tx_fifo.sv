// Transmit FIFO: the core writes port B of a dual-port SRAM, the host reads port A, with the read end marker.
module tx_fifo (
  input  logic        host_clk,
  input  logic        core_clk,
  input  logic        host_rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  // CORE SIDE
  input  logic        wr_valid,
  input  logic [31:0] wr_data,
  input  logic        end_valid,
  input  logic [5:0]  end_bits,
  output logic        overflow_pulse,    // a word was dropped
  input  logic        block,             // MBIST
  output logic        empty,             // core view, end marker included

  // HOST SIDE, words and the end marker in order
  output logic        item_valid,
  output logic        item_end,          // the item is a read end marker
  output logic [31:0] item_data,         // word, or end bits in [5:0]
  input  logic        item_ready,

  // MBIST
  input  logic        mbist_clock_select,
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
