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

  logic capture_clk;
  logic capture_start;

  assign capture_start = read_gate_sync && !capture_on;
  assign sample_valid = capture_on;

  // ROOT GATE
  clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (read_gate_sync || capture_on),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  // PAD REGISTER
  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_data <= '0;
    end else begin
      sample_data <= adc_data;
    end
  end

  // CAPTURE STATE AND COUNTS
  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_on      <= 1'b0;
      sample_overflow <= 1'b0;
      adc_cycles      <= '0;
    end else if (capture_start) begin
      capture_on      <= 1'b1;
      sample_overflow <= 1'b0;
      adc_cycles      <= '0;
    end else begin
      capture_on      <= read_gate_sync;
      sample_overflow <= sample_overflow || sample_full;
      adc_cycles      <= adc_cycles + 32'd1;
    end
  end

endmodule
