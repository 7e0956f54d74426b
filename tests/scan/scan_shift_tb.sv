`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS       = 3;
  localparam int  FLUSH_CYCLES = 4096;      // longer than any chain
  localparam int  SHIFT_CYCLES = 8192;
  localparam real HALF_PERIOD  = 20.0;

  // PINS
  logic       clock = 1'b0;
  logic       rst_n = 1'b0;
  logic       scan_en = 1'b1;
  logic       test_mode = 1'b1;
  logic [2:0] scan_in = 3'b000;
  wire  [2:0] scan_out;
  wire        laser_clk;
  wire        laser_gate;
  wire  [3:0] laser_lead;
  wire  [3:0] laser_trail;
  wire  [1:0] laser_level;
  wire        host_rx_ready;
  wire  [7:0] host_tx_data;
  wire        host_tx_valid;

  // Every domain shifts on its own pin, with the three edges together.
  rdc_chip dut (
    .core_clk     (clock),
    .adc_clk      (clock),
    .host_clk     (clock),
    .rst_core_n   (rst_n),
    .rst_chan_n   (rst_n),
    .rst_host_n   (rst_n),
    .adc_data     (8'h00),
    .laser_clk    (laser_clk),
    .laser_gate   (laser_gate),
    .laser_lead   (laser_lead),
    .laser_trail  (laser_trail),
    .laser_level  (laser_level),
    .host_rx_data (8'h00),
    .host_rx_valid(1'b0),
    .host_rx_ready(host_rx_ready),
    .host_tx_data (host_tx_data),
    .host_tx_valid(host_tx_valid),
    .host_tx_ready(1'b0),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // PATTERNS
  // Position 0 of each pattern is the marker that follows the flush of zeros.
  // The rest comes from a 31-bit LFSR with a seed of its own per chain, so
  // that a chain which returns another chain's bits cannot pass.
  logic pattern [CHAINS][SHIFT_CYCLES];
  logic seen [CHAINS][SHIFT_CYCLES];

  initial begin
    logic [30:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 31'h1234567 * (chain + 1);
      pattern[chain][0] = 1'b1;
      for (int bit_index = 1; bit_index < SHIFT_CYCLES; bit_index++) begin
        lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
        pattern[chain][bit_index] = lfsr[0];
      end
    end
  end

  // SHIFT
  // Inputs change and outputs are sampled at the falling edge, halfway
  // between the rising edges that shift.
  task automatic cycle(input logic [2:0] value, output logic [2:0] sample);
    clock = 1'b1;
    #(HALF_PERIOD);
    clock = 1'b0;
    #(HALF_PERIOD / 2);
    sample = scan_out;
    scan_in = value;
    #(HALF_PERIOD / 2);
  endtask

  initial begin
    logic [2:0] sample;
    logic [2:0] value;
    int expected [CHAINS];
    int length [CHAINS];
    int errors [CHAINS];
    int total_errors = 0;
    string names [CHAINS] = '{"core", "host", "channel"};

    for (int chain = 0; chain < CHAINS; chain++) begin
      expected[chain] = 0;
      void'($value$plusargs($sformatf("length%0d=%%d", chain), expected[chain]));
    end

    // Test mode passes the reset pins straight through the synchronizers.
    repeat (4) cycle(3'b000, sample);
    rst_n = 1'b1;

    repeat (FLUSH_CYCLES) cycle(3'b000, sample);

    for (int position = 0; position < SHIFT_CYCLES; position++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        value[chain] = pattern[chain][position];
      end
      cycle(value, sample);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][position] = sample[chain];
      end
    end

    // CHECK
    // The output sampled before rising edge n holds input n - length.
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      errors[chain] = 0;
      while (length[chain] < SHIFT_CYCLES && seen[chain][length[chain]] == 1'b0) begin
        length[chain]++;
      end
      if (length[chain] == 0 || length[chain] >= SHIFT_CYCLES) begin
        $display("SCAN FAIL chain %0d (%s): no marker on scan_out[%0d]", chain, names[chain], chain);
        total_errors++;
        continue;
      end
      for (int position = length[chain]; position < SHIFT_CYCLES; position++) begin
        if (seen[chain][position] !== pattern[chain][position - length[chain]]) begin
          if (errors[chain] < 5) begin
            $display("SCAN FAIL chain %0d (%s): bit %0d of the pattern came out as %b", chain, names[chain],
                     position - length[chain], seen[chain][position]);
          end
          errors[chain]++;
        end
      end
      if (expected[chain] != 0 && length[chain] != expected[chain]) begin
        $display("SCAN FAIL chain %0d (%s): shifts through %0d flops, the netlist holds %0d", chain, names[chain],
                 length[chain], expected[chain]);
        errors[chain]++;
      end
      $display("SCAN chain %0d (%s) length %0d bits_checked %0d mismatches %0d", chain, names[chain], length[chain],
               SHIFT_CYCLES - length[chain], errors[chain]);
      total_errors += errors[chain];
    end

    if (total_errors == 0) begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
