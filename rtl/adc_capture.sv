// ADC capture: pad register, capture gate and the write side of the sample FIFO.
module adc_capture (
  input  logic        clk,               // adc_clk
  input  logic        rst_n,             // channel or core reset, synchronized
  input  logic        scan_en,
  input  logic [7:0]  adc_data,
  input  logic        read_gate_sync,    // read gate synchronized to adc_clk
  output logic        capture_on,
  output logic        sample_valid,
  output logic [7:0]  sample_data,
  input  logic        sample_full,
  output logic        sample_overflow,   // level, cleared at capture start
  output logic [31:0] adc_cycles         // cycles with the capture on, cleared at capture start
);

endmodule
