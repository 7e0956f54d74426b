`timescale 1ns/1ps
module equalizer_synth_tb;

  logic               clk = 1'b0;
  logic               rst_n = 1'b1;
  logic               clear = 1'b0;
  logic               adapt_enable = 1'b1;
  logic [3:0]         step_shift = 4'd9;
  logic               tap_write = 1'b0;
  logic [3:0]         tap_index = '0;
  logic [15:0]        tap_wdata = '0;
  logic               x_valid = 1'b0;
  logic signed [7:0]  x = '0;
  logic               slice_valid = 1'b0;
  logic signed [1:0]  slice_d = '0;
  logic signed [9:0]  slice_error = '0;

  logic               rtl_z_valid, netlist_z_valid;
  logic signed [8:0]  rtl_z, netlist_z;
  logic               rtl_busy, netlist_busy;
  logic [15:0]        rtl_tap_rdata, netlist_tap_rdata;

  equalizer u_rtl (
    .clk, .rst_n, .scan_en(1'b0), .clear, .adapt_enable, .step_shift,
    .tap_write, .tap_index, .tap_wdata, .tap_rdata(rtl_tap_rdata),
    .x_valid, .x, .slice_valid, .slice_d, .slice_error,
    .z_valid(rtl_z_valid), .z(rtl_z), .busy(rtl_busy)
  );

  equalizer_netlist u_netlist (
    .clk, .rst_n, .scan_en(1'b0), .clear, .adapt_enable, .step_shift,
    .tap_write, .tap_index, .tap_wdata, .tap_rdata(netlist_tap_rdata),
    .x_valid, .x, .slice_valid, .slice_d, .slice_error,
    .z_valid(netlist_z_valid), .z(netlist_z), .busy(netlist_busy)
  );

  always #3.65 clk = ~clk;

  int mismatches = 0;
  int outputs = 0;

  // STIMULUS
  // Random samples, slicer decisions one cycle after each output, and a
  // rare tap write, over two reads with adaptation on and one frozen.
  initial begin
    #1 rst_n = 1'b0;
    #20 rst_n = 1'b1;
    for (int read = 0; read < 3; read++) begin
      adapt_enable = (read != 2);
      @(negedge clk);
      clear = 1'b1;
      @(negedge clk);
      clear = 1'b0;
      for (int cycle = 0; cycle < 8000; cycle++) begin
        x_valid = ($urandom % 4) != 0;
        x = 8'($urandom);
        slice_valid = rtl_z_valid;
        slice_d = 2'($urandom % 3) - 2'd1;
        slice_error = 10'($urandom % 64) - 10'd32;
        tap_write = ($urandom % 500) == 0;
        tap_index = 4'($urandom % 11);
        tap_wdata = 16'($urandom % 4096) - 16'd2048;
        @(negedge clk);
        outputs += int'(rtl_z_valid);
        if ({netlist_z_valid, netlist_z, netlist_busy, netlist_tap_rdata}
            !== {rtl_z_valid, rtl_z, rtl_busy, rtl_tap_rdata}) begin
          mismatches++;
          if (mismatches <= 5) begin
            $display("MISMATCH read %0d cycle %0d: z %0d/%0d z_valid %b/%b (netlist/RTL)",
                     read, cycle, netlist_z, rtl_z, netlist_z_valid, rtl_z_valid);
          end
        end
      end
    end
    if (mismatches == 0 && outputs > 1000) begin
      $display("PASS equalizer_synth: %0d outputs, 0 mismatches", outputs);
    end else begin
      $display("FAIL equalizer_synth: %0d outputs, %0d mismatches", outputs, mismatches);
    end
    $finish;
  end

endmodule
