// March C- memory BIST over all nine SRAMs, both ports of the FIFO SRAMs included.
module mbist (
  input  logic        clk,               // core_clk
  input  logic        rst_n,
  input  logic        scan_en,

  // CONTROL
  input  logic        start,             // one cycle
  input  logic        read_gate,
  input  logic        write_gate,
  input  logic        read_active,
  input  logic        write_active,
  input  logic        rx_empty,
  input  logic        tx_empty,
  output logic        active,            // blocks FIFOs and gates, from acceptance to the end
  output logic        busy,
  output logic        done,
  output logic        refused,
  output logic        pass,
  output logic [10:0] fail,
  output logic [7:0]  fail_addr [11],
  output logic [10:0] fail_valid,
  output logic        fifo_reset,        // one cycle at the end, clears both FIFOs' pointers

  // SHARED BIST BUS
  output logic [10:0] bist_en,           // ports 0-3 coefficient, 4-6 tables, 7-8 rx A and B, 9-10 tx A and B
  output logic        bist_read,
  output logic        bist_write,
  output logic [7:0]  bist_addr,
  output logic [31:0] bist_wdata,
  output logic        fifo_clock_select, // FIFO ports A on core_clk
  input  logic [31:0] bist_rdata [11]
);

endmodule
