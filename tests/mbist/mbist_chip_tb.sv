`timescale 1ns/1ps
module mbist_chip_tb;

  // CLOCKS, phased as in the top-level testbench
  localparam real CORE_PERIOD = 7.3;
  localparam real ADC_PERIOD  = 10.0;
  localparam real HOST_PERIOD = 20.0;
  localparam real ADC_PHASE   = 1.3;
  localparam real HOST_PHASE  = 2.9;

  localparam int          PORTS       = 11;
  localparam int          CYCLE_LIMIT = 60000;
  localparam logic [31:0] CHIP_ID     = 32'h52444301;

  localparam logic [7:0] R_ID           = 8'h10;
  localparam logic [7:0] R_MBIST_CMD    = 8'h30;
  localparam logic [7:0] R_MBIST_STATUS = 8'h31;
  localparam logic [7:0] R_MBIST_FAIL   = 8'h40;

  // PINS
  logic       core_clk = 1'b0;
  logic       adc_clk = 1'b0;
  logic       host_clk = 1'b0;
  logic       rst_core_n = 1'b0;
  logic       rst_chan_n = 1'b0;
  logic       rst_host_n = 1'b0;
  logic [7:0] host_rx_data = 8'h00;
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

  rdc_chip dut (
    .core_clk     (core_clk),
    .adc_clk      (adc_clk),
    .host_clk     (host_clk),
    .rst_core_n   (rst_core_n),
    .rst_chan_n   (rst_chan_n),
    .rst_host_n   (rst_host_n),
    .adc_data     (8'h00),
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

  initial begin
    forever begin
      #(CORE_PERIOD / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(ADC_PHASE);
    forever begin
      adc_clk = 1'b1;
      #(ADC_PERIOD / 2.0);
      adc_clk = 1'b0;
      #(ADC_PERIOD / 2.0);
    end
  end

  initial begin
    #(HOST_PHASE);
    forever begin
      host_clk = 1'b1;
      #(HOST_PERIOD / 2.0);
      host_clk = 1'b0;
      #(HOST_PERIOD / 2.0);
    end
  end

  // VERDICT
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL [%0.1f ns] %s", $realtime, message);
  endfunction

  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endfunction

  initial begin
    #(2.0e6);
    fail("run time limit of 2 ms reached");
    finish_run();
  end

  // HOST LINKS
  // Inputs change 2 ns after host_clk rises and outputs are sampled 1 ns
  // before it, so a zero-delay netlist sees no race at the edge.
  logic       rx_ready_seen = 1'b0;
  logic       tx_valid_seen = 1'b0;
  logic [7:0] tx_data_seen = 8'h00;
  logic [7:0] tx_bytes[$];

  initial begin
    #(HOST_PHASE - 1.0);
    forever begin
      rx_ready_seen = host_rx_ready;
      tx_valid_seen = host_tx_valid;
      tx_data_seen = host_tx_data;
      #(HOST_PERIOD);
    end
  end

  always @(posedge host_clk) begin
    if (tx_valid_seen && host_tx_ready) begin
      tx_bytes.push_back(tx_data_seen);
    end
  end

  task automatic send_byte(input logic [7:0] value);
    int edges;
    host_rx_data = value;
    host_rx_valid = 1'b1;
    edges = 0;
    do begin
      @(posedge host_clk);
      edges++;
    end while (!rx_ready_seen && edges < 1000);
    #(2.0);
    host_rx_valid = 1'b0;
    if (edges >= 1000) begin
      fail($sformatf("host_rx_ready stayed low for 1000 host_clk cycles with byte 0x%02x", value));
      finish_run();
    end
  endtask

  // Every task starts and ends 2 ns after a rising edge of host_clk.
  task automatic take_byte(output logic [7:0] value);
    int edges;
    edges = 0;
    while (tx_bytes.size() == 0 && edges < 1000) begin
      @(posedge host_clk);
      #(2.0);
      edges++;
    end
    if (tx_bytes.size() == 0) begin
      fail("no answer on host_tx within 1000 host_clk cycles");
      finish_run();
    end
    value = tx_bytes.pop_front();
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    send_byte(8'h10);
    send_byte(addr);
    for (int i = 0; i < 4; i++) begin
      send_byte(data[8*i +: 8]);
    end
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    logic [7:0] header;
    logic [7:0] answer_addr;
    logic [7:0] data_byte;
    send_byte(8'h11);
    send_byte(addr);
    take_byte(header);
    if (header !== 8'h91) begin
      fail($sformatf("packet header 0x%02x in answer to the read of 0x%02x", header, addr));
      finish_run();
    end
    take_byte(answer_addr);
    if (answer_addr !== addr) begin
      fail($sformatf("read data packet for 0x%02x, expected 0x%02x", answer_addr, addr));
    end
    for (int i = 0; i < 4; i++) begin
      take_byte(data_byte);
      data[8*i +: 8] = data_byte;
    end
  endtask

  // RUN
  function automatic string port_memory(int port);
    case (port)
      0, 1, 2, 3: return $sformatf("u_coef_ram[%0d]", port);
      4, 5, 6:    return $sformatf("u_pulse_ram[%0d]", port - 4);
      7, 8:       return "u_rx_fifo_ram";
      default:    return "u_tx_fifo_ram";
    endcase
  endfunction

  function automatic string port_side(int port);
    if (port < 7) begin
      return "-";
    end
    return (port % 2 == 1) ? "A" : "B";
  endfunction

  logic [31:0] value;
  logic [31:0] status;
  logic [31:0] fail_word;
  realtime     started;
  real         cycles;
  int          polls;
  bit          port_failed;

  initial begin
    #(200.0);
    rst_core_n = 1'b1;
    rst_chan_n = 1'b1;
    rst_host_n = 1'b1;
    @(posedge host_clk);
    #(2.0);

    reg_read(R_ID, value);
    if (value !== CHIP_ID) begin
      fail($sformatf("ID reads 0x%08x", value));
      finish_run();
    end
    reg_read(R_MBIST_STATUS, status);
    if (status !== 32'h0) begin
      fail($sformatf("MBIST_STATUS 0x%08x before the start", status));
    end

    reg_write(R_MBIST_CMD, 32'h1);
    started = $realtime;
    polls = 0;
    do begin
      #(1000.0);
      reg_read(R_MBIST_STATUS, status);
      polls++;
    end while (!status[1] && polls < 1000);
    cycles = ($realtime - started) / CORE_PERIOD;

    if (!status[1]) begin
      fail($sformatf("MBIST not done after %0d us, MBIST_STATUS 0x%08x", polls, status));
      finish_run();
    end
    if (status[0] || status[2] || status[31:15] != '0) begin
      fail($sformatf("MBIST_STATUS 0x%08x at the end (busy, refused or unused bits set)", status));
    end
    if (cycles > real'(CYCLE_LIMIT)) begin
      fail($sformatf("MBIST done only after %0.0f core cycles", cycles));
    end
    if (status[3] != (status[14:4] == '0)) begin
      fail($sformatf("MBIST_STATUS 0x%08x: pass bit disagrees with the fail bits", status));
    end
    $display("MBIST STATUS 0x%08x %0.1f %0.0f", status, cycles * CORE_PERIOD / 1000.0, cycles);

    for (int port = 0; port < PORTS; port++) begin
      reg_read(R_MBIST_FAIL + 8'(port), fail_word);
      if (fail_word[31:9] != '0) begin
        fail($sformatf("MBIST_FAIL %0d reads 0x%08x", port, fail_word));
      end
      if (fail_word[8] != status[4 + port]) begin
        fail($sformatf("MBIST_FAIL %0d valid bit %0b against fail bit %0b", port, fail_word[8], status[4 + port]));
      end
      if (!fail_word[8] && fail_word[7:0] != 8'h00) begin
        fail($sformatf("MBIST_FAIL %0d holds address 0x%02x without its valid bit", port, fail_word[7:0]));
      end
      port_failed = fail_word[8] || status[4 + port];
      $display("MBIST PORT %0d %s %s %s %s", port, port_memory(port), port_side(port), port_failed ? "FAIL" : "pass",
               port_failed ? $sformatf("0x%02x", fail_word[7:0]) : "none");
    end
    finish_run();
  end

endmodule
