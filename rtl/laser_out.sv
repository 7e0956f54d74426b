// Laser output stage: laser FIFO read side, output registers and the idle word.
module laser_out (
  input  logic        clk,               // adc_clk, never gated
  input  logic        rst_n,             // channel or core reset, synchronized
  input  logic        write_gate_sync,   // write gate synchronized to adc_clk
  input  logic        fifo_valid,
  input  logic [11:0] fifo_data,         // {last, level[1:0], trail[3:0], lead[3:0], gate}
  output logic        fifo_pop,
  input  logic [3:0]  fifo_level,        // words in the laser FIFO, channel view
  output logic        finished,          // level, last word sent or underrun, until write_gate_sync falls
  output logic        underrun,          // level, until write_gate_sync falls
  output logic        laser_gate,
  output logic [3:0]  laser_lead,
  output logic [3:0]  laser_trail,
  output logic [1:0]  laser_level
);

endmodule
