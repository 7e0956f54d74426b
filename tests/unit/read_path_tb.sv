`timescale 1ns / 1ps

module read_path_tb;

  localparam int MAX_CYCLES = 1 << 16;
  localparam real PERIOD = 7.3;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        read_gate = 1'b0;
  logic        read_gate_next = 1'b0;
  logic        adapt_enable = 1'b0;
  logic [11:0] loop_config = '0;
  logic        tap_write = 1'b0;
  logic [3:0]  tap_index = '0;
  logic [15:0] tap_wdata = '0;
  logic [15:0] tap_rdata;
  logic        read_active;
  logic        read_done_pulse;
  logic [31:0] sample_count;
  logic [31:0] timing_integrator;
  logic [15:0] gain;
  logic [15:0] offset;
  logic        capture_request;
  logic        capture_on = 1'b0;
  logic        sample_valid = 1'b0;
  logic [7:0]  sample_data = '0;
  logic        sample_pop;
  logic        word_valid;
  logic [31:0] word_data;
  logic        end_valid;
  logic [5:0]  end_bits;

  logic [31:0] stimulus [MAX_CYCLES];
  logic [95:0] expected [MAX_CYCLES];
  logic [31:0] settings [3];
  logic [7:0]  fifo [$];
  logic [95:0] actual;
  string       name;
  string       folder;
  int          cycles;
  int          errors;
  int          bits;
  int          words;

  read_path dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .chan_rst_n       (rst_n),
    .scan_en          (1'b0),
    .read_gate        (read_gate),
    .read_gate_next   (read_gate_next),
    .adapt_enable     (adapt_enable),
    .loop_config      (loop_config),
    .tap_write        (tap_write),
    .tap_index        (tap_index),
    .tap_wdata        (tap_wdata),
    .tap_rdata        (tap_rdata),
    .read_active      (read_active),
    .read_done_pulse  (read_done_pulse),
    .sample_count     (sample_count),
    .timing_integrator(timing_integrator),
    .gain             (gain),
    .offset           (offset),
    .capture_request  (capture_request),
    .capture_on       (capture_on),
    .sample_valid     (sample_valid),
    .sample_data      (sample_data),
    .sample_pop       (sample_pop),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .end_valid        (end_valid),
    .end_bits         (end_bits)
  );

  always #(PERIOD / 2) clk = !clk;

  initial begin
    if (!$value$plusargs("case=%s", name)) begin
      $fatal(1, "no +case given");
    end
    if (!$value$plusargs("dir=%s", folder)) begin
      folder = ".";
    end
    $readmemh({folder, "/", name, ".settings.hex"}, settings);
    $readmemh({folder, "/", name, ".stim.hex"}, stimulus);
    $readmemh({folder, "/", name, ".expect.hex"}, expected);
    cycles = int'(settings[0]);
    if (cycles <= 0 || cycles > MAX_CYCLES) begin
      $fatal(1, "bad cycle count %0d", cycles);
    end
    adapt_enable = settings[1][0];
    loop_config = settings[2][11:0];
    errors = 0;
    bits = 0;
    words = 0;

    #1 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      read_gate  = stimulus[cycle][8];
      read_gate_next = (cycle + 1 < cycles) ? stimulus[cycle + 1][8] : read_gate;
      capture_on = stimulus[cycle][9];
      if (stimulus[cycle][10]) begin
        fifo.push_back(stimulus[cycle][7:0]);
      end
      tap_write = stimulus[cycle][11];
      tap_index = stimulus[cycle][15:12];
      tap_wdata = stimulus[cycle][31:16];
      sample_valid = (fifo.size() != 0);
      sample_data = sample_valid ? fifo[0] : 8'h00;
      #1;
      actual = '0;
      actual[0] = sample_pop;
      actual[1] = dut.bit_valid;
      actual[2] = dut.bit_value;
      actual[3] = word_valid;
      actual[4] = end_valid;
      actual[10:5] = end_bits;
      actual[11] = read_active;
      actual[12] = read_done_pulse;
      actual[21:13] = dut.z;
      actual[40:22] = dut.u_timing_loop.phase;
      actual[41] = capture_request;
      actual[95:64] = word_data;
      if (actual !== expected[cycle]) begin
        errors++;
        if (errors <= 10) begin
          $display("cycle %0d: expected %h, got %h", cycle, expected[cycle], actual);
        end
      end
      if ($test$plusargs("debug") && cycle >= 38 && cycle < 50) begin
        $display("%0d win %0d q %0d emit %b take %b y %0d yv %b pv %b zv %b z %0d prod0 %0d tap1 %h",
                 cycle, dut.u_farrow.window_count, dut.queue_count, dut.emit, dut.take,
                 dut.farrow_y, dut.farrow_valid, dut.u_equalizer.product_valid,
                 dut.z_valid, dut.z, dut.u_equalizer.product[1], dut.u_equalizer.tap[1]);
      end
      bits += int'(dut.bit_valid);
      words += int'(word_valid);
      if (sample_pop) begin
        void'(fifo.pop_front());
      end
      @(negedge clk);
    end

    $display("%s: %0d cycles, %0d bits, %0d words, %0d samples, %0d mismatches",
             name, cycles, bits, words, sample_count, errors);
    if (errors == 0) begin
      $display("PASS %s", name);
    end else begin
      $display("FAIL %s", name);
    end
    $finish;
  end

endmodule
