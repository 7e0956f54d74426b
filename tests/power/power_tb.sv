`timescale 1ns / 1ps

module power_tb;

  rdc_chip_tb bench ();

  // The window opens once the link is up after the resets, and closes when
  // the run finishes.
  string vcd_file = "power.vcd";
  initial begin
    void'($value$plusargs("vcd=%s", vcd_file));
    $dumpfile(vcd_file);
    wait (bench.rst_core_n === 1'b1 && bench.rst_host_n === 1'b1 && bench.rst_chan_n === 1'b1);
    wait (bench.host_rx_ready === 1'b1);
    $display("POWER window from %0.1f ns", $realtime);
    $dumpvars(1, bench.dut);
  end

  final begin
    $display("POWER window to %0.1f ns", $realtime);
  end

endmodule
