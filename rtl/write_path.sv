// Write path: marks and spaces from channel bits, pulse-strategy lookup, laser words to the laser FIFO.
module write_path (
  input  logic        clk,               // core_clk, free running
  input  logic        rst_n,             // core reset, synchronized
  input  logic        scan_en,

  // CONTROL
  input  logic        write_gate,
  input  logic [15:0] write_words,
  input  logic [1:0]  zone,
  input  logic        mbist_active,

  // RECEIVE FIFO, core side
  input  logic        rx_valid,
  input  logic [31:0] rx_data,
  output logic        rx_ready,
  output logic        rx_flush,          // discard contents and block, level
  input  logic        rx_reset_seen,     // host domain was reset since write start, level from rx_fifo

  // LASER FIFO, write side
  output logic        laser_wr_valid,
  output logic [11:0] laser_wr_data,     // {last, level[1:0], trail[3:0], lead[3:0], gate}
  input  logic        laser_wr_full,
  input  logic        laser_fifo_empty,  // both sides agree the FIFO is empty, core view
  input  logic        chan_finished,     // laser_out sent the last word or underran, synchronized
  input  logic        chan_underrun,     // laser_out underran, synchronized
  input  logic        chan_reset_seen,   // channel domain was reset since write start, level

  // STATUS
  output logic        write_active,
  output logic        write_done_pulse,
  output logic        write_underrun_pulse,
  output logic        write_reset_pulse,

  // PULSE TABLE SRAMS (lead, trail, power), functional ports
  output logic [2:0]  table_read,
  output logic [2:0]  table_write,
  output logic [7:0]  table_addr,
  output logic [31:0] table_wdata,
  input  logic [31:0] table_rdata [3],

  // REGISTER ACCESS to memories 4 to 6
  input  logic        mem_req,
  input  logic        mem_write,
  input  logic [1:0]  mem_table,         // 0 lead, 1 trail, 2 power
  input  logic [7:0]  mem_addr,
  input  logic [31:0] mem_wdata,
  output logic        mem_ack,
  output logic        mem_refused,
  output logic [31:0] mem_rdata
);

endmodule
