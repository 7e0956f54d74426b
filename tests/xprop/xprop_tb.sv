`timescale 1ns / 1ps

module xprop_tb;

  localparam real CORE_HALF = 3.65;
  localparam real ADC_HALF = 5.0;
  localparam real HOST_HALF = 10.0;
  localparam real RELEASE_NS = 400.0;
  localparam real SETTLE_NS = 400.0;
  localparam real WATCH_NS = 6000.0;

  logic       core_clk = 1'b0;
  logic       adc_clk = 1'b0;
  logic       host_clk = 1'b0;
  logic       rst_core_n = 1'b0;
  logic       rst_chan_n = 1'b0;
  logic       rst_host_n = 1'b0;
  logic [7:0] adc_data = 8'h00;
  logic [7:0] host_rx_data = 8'h00;
  logic       host_rx_valid = 1'b0;
  logic       host_tx_ready = 1'b1;
  logic       scan_en = 1'b0;
  logic       test_mode = 1'b0;
  logic [2:0] scan_in = 3'b000;

  wire        laser_clk;
  wire        laser_gate;
  wire  [3:0] laser_lead;
  wire  [3:0] laser_trail;
  wire  [1:0] laser_level;
  wire        host_rx_ready;
  wire  [7:0] host_tx_data;
  wire        host_tx_valid;
  wire  [2:0] scan_out;

  rdc_chip dut (
    .adc_clk      (adc_clk),
    .adc_data     (adc_data),
    .rst_chan_n   (rst_chan_n),
    .laser_clk    (laser_clk),
    .laser_gate   (laser_gate),
    .laser_lead   (laser_lead),
    .laser_trail  (laser_trail),
    .laser_level  (laser_level),
    .core_clk     (core_clk),
    .rst_core_n   (rst_core_n),
    .host_clk     (host_clk),
    .rst_host_n   (rst_host_n),
    .host_rx_data (host_rx_data),
    .host_rx_valid(host_rx_valid),
    .host_rx_ready(host_rx_ready),
    .host_tx_ready(host_tx_ready),
    .host_tx_data (host_tx_data),
    .host_tx_valid(host_tx_valid),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CLOCKS
  always #(CORE_HALF) core_clk = !core_clk;
  always #(ADC_HALF) adc_clk = !adc_clk;
  always #(HOST_HALF) host_clk = !host_clk;

  // ADC samples from an LFSR, changed away from the sampling edge
  logic [7:0] lfsr = 8'h5a;
  always @(negedge adc_clk) begin
    lfsr <= {lfsr[6:0], lfsr[7] ^ lfsr[5] ^ lfsr[4] ^ lfsr[3]};
    adc_data <= lfsr;
  end

  // CONTROL OUTPUTS
  wire [23:0] watched = {host_rx_ready, host_tx_valid, laser_gate, laser_lead, laser_trail, laser_level, scan_out,
                         host_tx_data};
  string names[24];
  initial begin
    names[23] = "host_rx_ready";
    names[22] = "host_tx_valid";
    names[21] = "laser_gate";
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      names[17 + bit_index] = $sformatf("laser_lead[%0d]", bit_index);
      names[13 + bit_index] = $sformatf("laser_trail[%0d]", bit_index);
    end
    names[12] = "laser_level[1]";
    names[11] = "laser_level[0]";
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      names[8 + bit_index] = $sformatf("scan_out[%0d]", bit_index);
    end
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      names[bit_index] = $sformatf("host_tx_data[%0d]", bit_index);
    end
  end

  logic        watching = 1'b0;
  logic [23:0] unknown_seen = '0;
  integer      samples = 0;

  always @(watched or posedge watching) begin
    if (watching) begin
      for (int bit_index = 0; bit_index < 24; bit_index++) begin
        if (watched[bit_index] !== 1'b0 && watched[bit_index] !== 1'b1 && !unknown_seen[bit_index]) begin
          unknown_seen[bit_index] = 1'b1;
          $display("XPROP %s is %b at %0t ps", names[bit_index], watched[bit_index], $time);
        end
      end
    end
  end

  always @(posedge core_clk) begin
    if (watching) begin
      samples = samples + 1;
    end
  end

  // HOST LINK
  // Inputs change after the rising edge of host_clk that took the last byte.
  task automatic send_byte(input logic [7:0] value);
    host_rx_data <= value;
    host_rx_valid <= 1'b1;
    @(posedge host_clk);
    while (host_rx_ready !== 1'b1) begin
      @(posedge host_clk);
    end
    #1;
    host_rx_valid <= 1'b0;
  endtask

  integer reply_bytes = 0;
  integer reply_headers = 0;
  always @(posedge host_clk) begin
    if (watching && host_tx_valid === 1'b1 && host_tx_ready) begin
      reply_bytes = reply_bytes + 1;
      if (host_tx_data === 8'h91) begin
        reply_headers = reply_headers + 1;
      end
    end
  end

  // register reads in the host and core domains
  logic [7:0] read_addresses[4] = '{8'h00, 8'h02, 8'h10, 8'h20};
  initial begin
    wait (watching);
    @(posedge host_clk);
    #1;
    foreach (read_addresses[index]) begin
      send_byte(8'h11);
      send_byte(read_addresses[index]);
    end
  end

  // SEQUENCE
  initial begin
    #(RELEASE_NS);
    rst_host_n = 1'b1;
    rst_core_n = 1'b1;
    rst_chan_n = 1'b1;
    #(SETTLE_NS);
    watching = 1'b1;
    #(WATCH_NS);
    watching = 1'b0;
    if (host_rx_ready !== 1'b1) begin
      $display("XPROP host_rx_ready is %b after reset, expected 1", host_rx_ready);
      unknown_seen[23] = 1'b1;
    end
    $display("XPROP watched %0d core cycles, %0d bytes from the chip, %0d read data packets", samples, reply_bytes,
             reply_headers);
    if (reply_headers == 0) begin
      $display("XPROP no register read was answered");
    end
    if (unknown_seen != 0 || samples == 0 || reply_headers == 0) begin
      $display("XPROP FAIL");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
