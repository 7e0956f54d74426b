`timescale 1ns/1ps
module mbist_tb;

  logic host_clk = 1'b0;
  logic core_clk = 1'b0;
  logic rst_host_n = 1'b0;
  logic rst_core_n = 1'b0;
  int   errors = 0;

  always #10.0 host_clk = ~host_clk;
  always #3.65 core_clk = ~core_clk;

  logic core_rst_n;
  logic shared_host_rst_n;
  logic shared_core_rst_n;

  reset_sync u_core_reset  (.clk(core_clk), .rst_in_n(rst_core_n), .test_mode(1'b0), .rst_out_n(core_rst_n));
  reset_sync u_shared_host (.clk(host_clk), .rst_in_n(rst_host_n && rst_core_n), .test_mode(1'b0),
                            .rst_out_n(shared_host_rst_n));
  reset_sync u_shared_core (.clk(core_clk), .rst_in_n(rst_host_n && rst_core_n), .test_mode(1'b0),
                            .rst_out_n(shared_core_rst_n));

  // MBIST
  logic        start = 1'b0;
  logic        read_gate = 1'b0;
  logic        rx_empty;
  logic        tx_empty;
  logic        active;
  logic        busy;
  logic        done;
  logic        refused;
  logic        pass;
  logic [10:0] fail;
  logic [7:0]  fail_addr [11];
  logic [10:0] fail_valid;
  logic        fifo_reset;
  logic [10:0] bist_en;
  logic        bist_read;
  logic        bist_write;
  logic [7:0]  bist_addr;
  logic [31:0] bist_wdata;
  logic        fifo_clock_select;
  logic [31:0] bist_rdata [11];

  mbist u_mbist (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (1'b0),
    .start            (start),
    .read_gate        (read_gate),
    .write_gate       (1'b0),
    .read_active      (1'b0),
    .write_active     (1'b0),
    .rx_empty         (rx_empty),
    .tx_empty         (tx_empty),
    .active           (active),
    .busy             (busy),
    .done             (done),
    .refused          (refused),
    .pass             (pass),
    .fail             (fail),
    .fail_addr        (fail_addr),
    .fail_valid       (fail_valid),
    .fifo_reset       (fifo_reset),
    .bist_en          (bist_en),
    .bist_read        (bist_read),
    .bist_write       (bist_write),
    .bist_addr        (bist_addr),
    .bist_wdata       (bist_wdata),
    .fifo_clock_select(fifo_clock_select),
    .bist_rdata       (bist_rdata)
  );

  // SINGLE-PORT SRAMS, functional ports idle
  for (genvar i = 0; i < 7; i++) begin : g_ram
    sram_1p u_ram_1p (
      .clk       (core_clk),
      .rst_n     (core_rst_n),
      .scan_en   (1'b0),
      .read      (1'b0),
      .write     (1'b0),
      .addr      (8'd0),
      .wdata     (32'd0),
      .rdata     (bist_rdata[i]),
      .bist_en   (bist_en[i]),
      .bist_read (bist_read),
      .bist_write(bist_write),
      .bist_addr (bist_addr),
      .bist_wdata(bist_wdata)
    );
  end

  // FIFOS
  logic        rx_wr_valid = 1'b0;
  logic [31:0] rx_wr_data = '0;
  logic [8:0]  rx_free;
  logic        rx_blocked;
  logic        rx_rd_valid;
  logic [31:0] rx_rd_data;
  logic        rx_rd_ready = 1'b0;
  logic        rx_reset_seen;
  logic        tx_wr_valid = 1'b0;
  logic        tx_overflow;
  logic        tx_item_valid;
  logic        tx_item_end;
  logic [31:0] tx_item_data;
  logic        tx_item_ready = 1'b0;

  rx_fifo u_rx (
    .host_clk          (host_clk),
    .core_clk          (core_clk),
    .host_rst_n        (shared_host_rst_n),
    .core_rst_n        (shared_core_rst_n),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .wr_valid          (rx_wr_valid),
    .wr_data           (rx_wr_data),
    .free_words        (rx_free),
    .blocked           (rx_blocked),
    .rd_valid          (rx_rd_valid),
    .rd_data           (rx_rd_data),
    .rd_ready          (rx_rd_ready),
    .flush             (fifo_reset),
    .block             (active),
    .empty             (rx_empty),
    .reset_seen        (rx_reset_seen),
    .clear_reset_seen  (1'b0),
    .mbist_clock_select(fifo_clock_select),
    .bist_en_a         (bist_en[7]),
    .bist_en_b         (bist_en[8]),
    .bist_read         (bist_read),
    .bist_write        (bist_write),
    .bist_addr         (bist_addr),
    .bist_wdata        (bist_wdata),
    .bist_rdata_a      (bist_rdata[7]),
    .bist_rdata_b      (bist_rdata[8])
  );

  tx_fifo u_tx (
    .host_clk          (host_clk),
    .core_clk          (core_clk),
    .host_rst_n        (shared_host_rst_n),
    .core_rst_n        (shared_core_rst_n),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .wr_valid          (tx_wr_valid),
    .wr_data           (32'h1234_5678),
    .end_valid         (1'b0),
    .end_bits          (6'd0),
    .overflow_pulse    (tx_overflow),
    .block             (active),
    .empty             (tx_empty),
    .item_valid        (tx_item_valid),
    .item_end          (tx_item_end),
    .item_data         (tx_item_data),
    .item_ready        (tx_item_ready),
    .mbist_clock_select(fifo_clock_select),
    .bist_en_a         (bist_en[9]),
    .bist_en_b         (bist_en[10]),
    .bist_read         (bist_read),
    .bist_write        (bist_write),
    .bist_addr         (bist_addr),
    .bist_wdata        (bist_wdata),
    .bist_rdata_a      (bist_rdata[9]),
    .bist_rdata_b      (bist_rdata[10])
  );

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $display("FAIL %s", what);
      errors++;
    end
  endtask

  task automatic pulse_start();
    @(posedge core_clk);
    #0.5 start = 1'b1;
    @(posedge core_clk);
    #0.5 start = 1'b0;
  endtask

  task automatic run_to_end(output int cycles);
    cycles = 0;
    pulse_start();
    while (!done && cycles < 100_000) begin
      @(posedge core_clk);
      cycles++;
    end
  endtask

  task automatic rx_write(input logic [31:0] word);
    @(posedge host_clk);
    #1 rx_wr_valid = 1'b1;
    rx_wr_data = word;
    @(posedge host_clk);
    #1 rx_wr_valid = 1'b0;
  endtask

  function automatic bit all_zero();
    for (int a = 0; a < 256; a++) begin
      if (g_ram[0].u_ram_1p.u_ram.i_SRAM_1P_behavioral_bm_bist.memory[a] !== 32'd0
          || g_ram[6].u_ram_1p.u_ram.i_SRAM_1P_behavioral_bm_bist.memory[a] !== 32'd0
          || u_rx.u_rx_fifo_ram.u_ram.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] !== 32'd0
          || u_tx.u_tx_fifo_ram.u_ram.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] !== 32'd0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  int cycles;
  int pass_two_at;

  initial begin
    #100;
    rst_core_n = 1'b1;
    rst_host_n = 1'b1;
    repeat (10) @(posedge host_clk);

    // REFUSED STARTS
    rx_write(32'hAAAA_5555);
    repeat (6) @(posedge host_clk);
    pulse_start();
    repeat (3) @(posedge core_clk);
    check(refused && !active && !done && bist_en == 0, "refused with a word in the receive FIFO");
    rx_rd_ready = 1'b1;
    repeat (10) @(posedge core_clk);
    rx_rd_ready = 1'b0;
    read_gate = 1'b1;
    pulse_start();
    repeat (3) @(posedge core_clk);
    check(refused && !active, "refused with read_gate set");
    read_gate = 1'b0;

    // CLEAN RUN
    run_to_end(cycles);
    check(done && pass && fail == 0 && !refused && !active, "clean run passes");
    check(cycles < 60_000, $sformatf("clean run took %0d core cycles", cycles));
    check(rx_empty && tx_empty, "FIFOs empty after MBIST");
    check(all_zero(), "every SRAM word 0 after MBIST");
    $display("mbist_tb: clean run %0d core cycles", cycles);

    // FIFOS USABLE AFTERWARDS
    repeat (10) @(posedge host_clk);
    check(!rx_blocked && rx_free == 9'd256, "receive FIFO open after MBIST");
    rx_write(32'h0102_0304);
    repeat (8) @(posedge core_clk);
    check(rx_rd_valid && rx_rd_data == 32'h0102_0304, "receive FIFO passes a word after MBIST");
    rx_rd_ready = 1'b1;
    @(posedge core_clk);
    #0.5 rx_rd_ready = 1'b0;

    // INJECTED FAULTS, one in each pass
    fork
      run_to_end(cycles);
      begin
        wait (u_mbist.element == 3'd1 && !u_mbist.second_pass);
        g_ram[2].u_ram_1p.u_ram.i_SRAM_1P_behavioral_bm_bist.memory[8'hC0] = 32'h0000_0100;
        wait (u_mbist.element == 3'd1 && u_mbist.second_pass);
        u_rx.u_rx_fifo_ram.u_ram.i_SRAM_2P_behavioral_bm_bist.mem_arr[8'h91] = 32'h8000_0000;
      end
    join
    check(done && !pass, "faults fail the run");
    check(fail == 11'b000_1000_0100, $sformatf("failing ports %03x", fail));
    check(fail_addr[2] == 8'hC0 && fail_addr[7] == 8'h91, $sformatf("fail addresses %02x %02x", fail_addr[2], fail_addr[7]));

    // HOST RESET IN BOTH PASSES
    fork
      run_to_end(cycles);
      begin
        repeat (1000) @(posedge core_clk);
        rst_host_n = 1'b0;
        repeat (6) @(posedge core_clk);
        rst_host_n = 1'b1;
        wait (u_mbist.state == 3'd2 && u_mbist.second_pass);
        repeat (1000) @(posedge core_clk);
        rst_host_n = 1'b0;
        repeat (12) @(posedge core_clk);
        check(rx_blocked, "receive FIFO blocked in a host reset during MBIST");
        rst_host_n = 1'b1;
        repeat (20) @(posedge host_clk);
        check(rx_blocked && rx_free == 0, "receive FIFO still blocked after the host reset");
      end
    join
    check(done && pass, $sformatf("host resets leave the run passing, fail %03x", fail));
    repeat (10) @(posedge host_clk);
    check(rx_empty && tx_empty && !rx_blocked, "FIFOs empty and open after host resets");

    // CORE RESET stops MBIST
    fork
      pulse_start();
      begin
        repeat (500) @(posedge core_clk);
        rst_core_n = 1'b0;
        repeat (6) @(posedge core_clk);
        rst_core_n = 1'b1;
      end
    join
    repeat (10) @(posedge core_clk);
    check(!active && !done && bist_en == 0, "core reset stops MBIST");
    repeat (10) @(posedge host_clk);
    run_to_end(cycles);
    check(done && pass, "run after a core reset passes");

    $display("mbist_tb: %0d errors", errors);
    if (errors == 0) begin
      $display("PASS mbist_tb");
    end else begin
      $display("FAIL mbist_tb");
    end
    $finish;
  end

  initial begin
    #10_000_000;
    $display("FAIL mbist_tb: timeout");
    $finish;
  end

endmodule
