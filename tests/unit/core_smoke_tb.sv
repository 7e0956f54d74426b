`timescale 1ns/1ps

module core_smoke_tb;

  // PINS
  logic       core_clk = 1'b0;
  logic       adc_clk = 1'b0;
  logic       host_clk = 1'b0;
  logic       rst_core_n = 1'b0;
  logic       rst_chan_n = 1'b0;
  logic       rst_host_n = 1'b0;
  logic [7:0] adc_data = '0;
  logic [7:0] host_rx_data = '0;
  logic       host_rx_valid = 1'b0;
  logic       host_tx_ready = 1'b1;
  wire        laser_clk;
  wire        laser_gate;
  wire  [3:0] laser_lead;
  wire  [3:0] laser_trail;
  wire  [1:0] laser_level;
  wire        host_rx_ready;
  wire  [7:0] host_tx_data;
  wire        host_tx_valid;
  wire  [2:0] scan_out;

  always #3.65 core_clk = !core_clk;

  initial begin
    #1.3;
    forever #5.0 adc_clk = !adc_clk;
  end

  initial begin
    #2.9;
    forever #10.0 host_clk = !host_clk;
  end

  rdc_chip u_chip (
    .core_clk     (core_clk),
    .adc_clk      (adc_clk),
    .host_clk     (host_clk),
    .rst_core_n   (rst_core_n),
    .rst_chan_n   (rst_chan_n),
    .rst_host_n   (rst_host_n),
    .adc_data     (adc_data),
    .laser_clk    (laser_clk),
    .laser_gate   (laser_gate),
    .laser_lead   (laser_lead),
    .laser_trail  (laser_trail),
    .laser_level  (laser_level),
    .host_rx_data (host_rx_data),
    .host_rx_valid(host_rx_valid),
    .host_rx_ready(host_rx_ready),
    .host_tx_data (host_tx_data),
    .host_tx_valid(host_tx_valid),
    .host_tx_ready(host_tx_ready),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (3'b000),
    .scan_out     (scan_out)
  );

  // HOST LINK
  logic [7:0] received [$];
  int         errors = 0;

  always @(posedge host_clk) begin
    if (host_tx_valid && host_tx_ready) begin
      received.push_back(host_tx_data);
    end
  end

  task automatic send_byte(input logic [7:0] value);
    logic taken;
    @(posedge host_clk);
    #1.0;
    host_rx_data = value;
    host_rx_valid = 1'b1;
    taken = 1'b0;
    while (!taken) begin
      @(negedge host_clk);
      taken = host_rx_ready;
      @(posedge host_clk);
      #1.0;
    end
    host_rx_valid = 1'b0;
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] value);
    send_byte(8'h10);
    send_byte(address);
    for (int index = 0; index < 4; index++) begin
      send_byte(value[8*index +: 8]);
    end
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] value);
    int waited;
    received.delete();
    send_byte(8'h11);
    send_byte(address);
    waited = 0;
    while (received.size() < 6 && waited < 200) begin
      @(posedge host_clk);
      waited = waited + 1;
    end
    value = '0;
    if (received.size() < 6 || received[0] != 8'h91 || received[1] != address) begin
      $display("ERROR no read data packet for address %02x", address);
      errors = errors + 1;
    end else begin
      for (int index = 0; index < 4; index++) begin
        value[8*index +: 8] = received[2+index];
      end
    end
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    register_read(address, value);
    if (value !== expected) begin
      $display("ERROR register %02x reads %08x, expected %08x", address, value, expected);
      errors = errors + 1;
    end
  endtask

  // SEQUENCE
  initial begin
    #100;
    rst_core_n = 1'b1;
    rst_chan_n = 1'b1;
    rst_host_n = 1'b1;
    repeat (10) @(posedge host_clk);

    expect_register(8'h10, 32'h52444301);
    expect_register(8'h02, 32'd256);
    register_write(8'h14, 32'h0000_0002);
    register_write(8'h13, 32'h0000_1234);
    expect_register(8'h14, 32'h0000_0002);
    expect_register(8'h13, 32'h0000_1234);
    expect_register(8'h12, 32'h0000_0000);

    // one pulse-table word through MEM_ADDR and MEM_DATA
    register_write(8'h17, 32'h0000_0405);
    register_write(8'h18, 32'hCAFE_F00D);
    register_write(8'h17, 32'h0000_0405);
    expect_register(8'h18, 32'hCAFE_F00D);
    expect_register(8'h17, 32'h0000_0406);

    // a write of zero words ends at once with write_done
    register_write(8'h13, 32'h0000_0000);
    register_write(8'h11, 32'h0000_0002);
    repeat (20) @(posedge host_clk);
    expect_register(8'h12, 32'h0000_0008);
    register_write(8'h11, 32'h0000_0000);

    if (errors == 0) begin
      $display("PASS core_smoke");
    end else begin
      $display("FAIL core_smoke: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL core_smoke: timeout");
    $finish;
  end

endmodule
