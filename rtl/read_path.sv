// Read path: front end, Farrow interpolator, timing loop, equalizer, Viterbi detector and bit packer.
module read_path #(
  parameter int EQ_TAPS = 12
) (
  input  logic        clk,               // core_clk, free running
  input  logic        rst_n,             // core reset, synchronized
  input  logic        scan_en,

  // CONTROL
  input  logic        read_gate,
  input  logic        adapt_enable,
  input  logic [11:0] loop_config,

  // TAP ACCESS, only while read_active is low
  input  logic        tap_write,
  input  logic [3:0]  tap_index,
  input  logic [15:0] tap_wdata,
  output logic [15:0] tap_rdata,         // tap[tap_index], combinational

  // STATUS
  output logic        read_active,
  output logic        read_done_pulse,   // one cycle, after end_valid
  output logic [31:0] sample_count,
  output logic [31:0] timing_integrator,
  output logic [15:0] gain,
  output logic [15:0] offset,

  // SAMPLE FIFO, core side
  input  logic        capture_on,        // channel capture state, synchronized to core_clk
  input  logic        sample_valid,
  input  logic [7:0]  sample_data,
  output logic        sample_pop,

  // TRANSMIT FIFO, core side
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic        end_valid,         // one cycle, after the last word of the read
  output logic [5:0]  end_bits           // valid bits in the last word, 0 to 32
);

endmodule
