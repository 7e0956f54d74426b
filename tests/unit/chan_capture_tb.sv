`timescale 1ns/1ps

module chan_capture_tb;

  // CLOCKS AND RESET
  logic core_clk = 1'b0;
  logic adc_clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.65 core_clk = !core_clk;

  initial begin
    #1.3;
    forever #5.0 adc_clk = !adc_clk;
  end

  // DEVICE
  logic        read_gate = 1'b0;
  logic        read_gate_chan;
  logic [7:0]  adc_data = '0;
  logic        capture_on;
  logic        sample_valid;
  logic [7:0]  sample_data;
  logic        sample_full;
  logic        sample_overflow;
  logic [31:0] adc_cycles;
  logic        rd_valid;
  logic [7:0]  rd_data;
  logic        rd_pop;
  logic        stall = 1'b0;

  sync_bit u_gate_sync (
    .clk  (adc_clk),
    .rst_n(rst_n),
    .d    (read_gate),
    .q    (read_gate_chan)
  );

  adc_capture u_adc_capture (
    .clk            (adc_clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .adc_data       (adc_data),
    .read_gate_sync (read_gate_chan),
    .capture_on     (capture_on),
    .sample_valid   (sample_valid),
    .sample_data    (sample_data),
    .sample_full    (sample_full),
    .sample_overflow(sample_overflow),
    .adc_cycles     (adc_cycles)
  );

  async_fifo #(
    .WIDTH     (8),
    .DEPTH_LOG2(3)
  ) u_sample_fifo (
    .wr_clk  (adc_clk),
    .wr_rst_n(rst_n),
    .scan_en (1'b0),
    .wr_valid(sample_valid),
    .wr_data (sample_data),
    .wr_full (sample_full),
    .wr_empty(),
    .rd_clk  (core_clk),
    .rd_rst_n(rst_n),
    .rd_valid(rd_valid),
    .rd_data (rd_data),
    .rd_pop  (rd_pop),
    .rd_level()
  );

  // ADC counts up, data valid 2 ns after the rising edge
  always @(posedge adc_clk) begin
    #2.0;
    adc_data <= adc_data + 8'd1;
  end

  // CORE READER
  int          received = 0;
  int          gaps = 0;
  logic [7:0]  last_sample;
  int          errors = 0;

  assign rd_pop = rd_valid && !stall;

  always @(posedge core_clk) begin
    if (rd_pop) begin
      if (received != 0 && rd_data != last_sample + 8'd1) begin
        gaps = gaps + 1;
      end
      last_sample = rd_data;
      received = received + 1;
    end
  end

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      $display("ERROR %s", message);
      errors = errors + 1;
    end
  endtask

  task automatic capture(input int core_cycles, input logic stalled);
    @(posedge core_clk);
    #0.5;
    received = 0;
    gaps = 0;
    stall = stalled;
    read_gate = 1'b1;
    repeat (core_cycles) @(posedge core_clk);
    #0.5;
    read_gate = 1'b0;
    repeat (20) @(posedge core_clk);
    #0.5;
    stall = 1'b0;
    repeat (40) @(posedge core_clk);
  endtask

  // SEQUENCE
  initial begin
    #40;
    rst_n = 1'b1;
    repeat (10) @(posedge core_clk);

    capture(3000, 1'b0);
    check(!capture_on, "capture still on");
    check(received > 2000 && gaps == 0, $sformatf("%0d samples with %0d gaps", received, gaps));
    check(adc_cycles == 32'(received), $sformatf("ADC_CYCLES %0d, %0d samples", adc_cycles, received));
    check(!sample_overflow, "sample_overflow without a stall");

    capture(500, 1'b1);
    check(sample_overflow, "sample_overflow after a stalled reader");
    check(received == 8, $sformatf("%0d samples kept by a full FIFO", received));

    capture(200, 1'b0);
    check(!sample_overflow, "sample_overflow cleared by the next capture");
    check(adc_cycles == 32'(received) && gaps == 0, $sformatf("second capture: %0d cycles, %0d samples", adc_cycles, received));

    if (errors == 0) begin
      $display("PASS chan_capture: %0d cycles in the last capture", adc_cycles);
    end else begin
      $display("FAIL chan_capture: %0d errors", errors);
    end
    $finish;
  end

endmodule
