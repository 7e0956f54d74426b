`timescale 1ns/1ps
module fifo_tb;

  logic host_clk = 1'b0;
  logic core_clk = 1'b0;
  logic host_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  int   errors = 0;

  always #10.0 host_clk = ~host_clk;
  always #3.65 core_clk = ~core_clk;

  // RECEIVE FIFO
  logic        rx_wr_valid = 1'b0;
  logic [31:0] rx_wr_data = '0;
  logic [8:0]  rx_free;
  logic        rx_blocked;
  logic        rx_rd_valid;
  logic [31:0] rx_rd_data;
  logic        rx_rd_ready = 1'b0;
  logic        rx_flush = 1'b0;
  logic        rx_block = 1'b0;
  logic        rx_empty;
  logic        rx_reset_seen;
  logic        rx_clear_seen = 1'b0;
  logic        clock_select = 1'b0;
  logic [31:0] rx_bist_a;
  logic [31:0] rx_bist_b;

  rx_fifo u_rx (
    .host_clk          (host_clk),
    .core_clk          (core_clk),
    .host_rst_n        (host_rst_n),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .wr_valid          (rx_wr_valid),
    .wr_data           (rx_wr_data),
    .free_words        (rx_free),
    .blocked           (rx_blocked),
    .rd_valid          (rx_rd_valid),
    .rd_data           (rx_rd_data),
    .rd_ready          (rx_rd_ready),
    .flush             (rx_flush),
    .block             (rx_block),
    .empty             (rx_empty),
    .reset_seen        (rx_reset_seen),
    .clear_reset_seen  (rx_clear_seen),
    .mbist_clock_select(clock_select),
    .bist_en_a         (1'b0),
    .bist_en_b         (1'b0),
    .bist_read         (1'b0),
    .bist_write        (1'b0),
    .bist_addr         (8'd0),
    .bist_wdata        (32'd0),
    .bist_rdata_a      (rx_bist_a),
    .bist_rdata_b      (rx_bist_b)
  );

  // TRANSMIT FIFO
  logic        tx_wr_valid = 1'b0;
  logic [31:0] tx_wr_data = '0;
  logic        tx_end_valid = 1'b0;
  logic [5:0]  tx_end_bits = '0;
  logic        tx_overflow;
  logic        tx_block = 1'b0;
  logic        tx_empty;
  logic        tx_item_valid;
  logic        tx_item_end;
  logic [31:0] tx_item_data;
  logic        tx_item_ready = 1'b0;
  logic [31:0] tx_bist_a;
  logic [31:0] tx_bist_b;

  tx_fifo u_tx (
    .host_clk          (host_clk),
    .core_clk          (core_clk),
    .host_rst_n        (host_rst_n),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .wr_valid          (tx_wr_valid),
    .wr_data           (tx_wr_data),
    .end_valid         (tx_end_valid),
    .end_bits          (tx_end_bits),
    .overflow_pulse    (tx_overflow),
    .block             (tx_block),
    .empty             (tx_empty),
    .item_valid        (tx_item_valid),
    .item_end          (tx_item_end),
    .item_data         (tx_item_data),
    .item_ready        (tx_item_ready),
    .mbist_clock_select(clock_select),
    .bist_en_a         (1'b0),
    .bist_en_b         (1'b0),
    .bist_read         (1'b0),
    .bist_write        (1'b0),
    .bist_addr         (8'd0),
    .bist_wdata        (32'd0),
    .bist_rdata_a      (tx_bist_a),
    .bist_rdata_b      (tx_bist_b)
  );

  // SCOREBOARDS
  logic [32:0] rx_expect [$];
  logic [32:0] tx_expect [$];
  int          rx_seen = 0;
  int          tx_seen = 0;
  int          overflow_count = 0;
  bit          rx_random_ready = 1'b1;
  bit          tx_random_ready = 1'b1;

  always @(posedge core_clk) begin
    if (rx_rd_valid && rx_rd_ready) begin
      if (rx_expect.size() == 0) begin
        $display("FAIL rx: unexpected word %08x", rx_rd_data);
        errors++;
      end else begin
        if ({1'b0, rx_rd_data} !== rx_expect[0]) begin
          $display("FAIL rx: got %08x expected %08x", rx_rd_data, rx_expect[0][31:0]);
          errors++;
        end
        void'(rx_expect.pop_front());
      end
      rx_seen++;
    end
    rx_rd_ready <= rx_random_ready ? ($urandom_range(0, 3) != 0) : 1'b0;
    if (tx_overflow) begin
      overflow_count++;
    end
  end

  always @(posedge host_clk) begin
    if (tx_item_valid && tx_item_ready) begin
      if (tx_expect.size() == 0) begin
        $display("FAIL tx: unexpected item end=%0d %08x", tx_item_end, tx_item_data);
        errors++;
      end else begin
        if ({tx_item_end, tx_item_data} !== tx_expect[0]) begin
          $display("FAIL tx: got end=%0d %08x expected end=%0d %08x", tx_item_end, tx_item_data,
                   tx_expect[0][32], tx_expect[0][31:0]);
          errors++;
        end
        void'(tx_expect.pop_front());
      end
      tx_seen++;
    end
    tx_item_ready <= tx_random_ready ? ($urandom_range(0, 2) != 0) : 1'b0;
  end

  // STIMULUS
  task automatic rx_send(input int count);
    int sent = 0;
    while (sent < count) begin
      @(posedge host_clk);
      #1;
      if (rx_free != 0 && !rx_blocked && $urandom_range(0, 3) != 0) begin
        rx_wr_valid = 1'b1;
        rx_wr_data  = $urandom;
        rx_expect.push_back({1'b0, rx_wr_data});
        sent++;
      end else begin
        rx_wr_valid = 1'b0;
      end
    end
    @(posedge host_clk);
    #1;
    rx_wr_valid = 1'b0;
  endtask

  task automatic tx_send_read(input int count, input logic [5:0] bits);
    for (int i = 0; i < count; i++) begin
      @(posedge core_clk);
      #0.5;
      tx_wr_valid = 1'b1;
      tx_wr_data  = $urandom;
      tx_expect.push_back({1'b0, tx_wr_data});
      @(posedge core_clk);
      #0.5;
      tx_wr_valid = 1'b0;
      repeat ($urandom_range(0, 4)) @(posedge core_clk);
    end
    @(posedge core_clk);
    #0.5;
    tx_end_valid = 1'b1;
    tx_end_bits  = bits;
    tx_expect.push_back({1'b1, 26'd0, bits});
    @(posedge core_clk);
    #0.5;
    tx_end_valid = 1'b0;
  endtask

  task automatic wait_host(input int cycles);
    repeat (cycles) @(posedge host_clk);
  endtask

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $display("FAIL %s", what);
      errors++;
    end
  endtask

  int port_a_edges;
  always @(posedge u_rx.port_a_clk) port_a_edges++;

  initial begin
    #95;
    host_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_host(8);
    check(rx_free == 9'd256, "rx free after reset");
    check(rx_empty && tx_empty, "empty after reset");
    check(rx_reset_seen, "reset_seen after reset");
    @(posedge core_clk);
    #0.5 rx_clear_seen = 1'b1;
    @(posedge core_clk);
    #0.5 rx_clear_seen = 1'b0;
    check(!rx_reset_seen, "reset_seen cleared");

    // receive traffic with a slow reader, then full
    rx_send(600);
    wait_host(40);
    check(rx_expect.size() == 0, "rx all words delivered");
    check(rx_free == 9'd256 && rx_empty, "rx free and empty after traffic");

    rx_random_ready = 1'b0;
    rx_send(256);
    wait_host(6);
    check(rx_free == 9'd0, "rx full shows 0 free");
    rx_random_ready = 1'b1;
    wait_host(300);
    check(rx_expect.size() == 0 && rx_empty, "rx drained after full");

    // flush empties and blocks
    rx_random_ready = 1'b0;
    rx_send(20);
    @(posedge core_clk);
    #0.5 rx_flush = 1'b1;
    wait_host(6);
    check(rx_blocked && rx_free == 0, "rx blocked during flush");
    check(rx_empty && !rx_rd_valid, "rx empty during flush");
    @(posedge core_clk);
    #0.5 rx_flush = 1'b0;
    rx_expect.delete();
    wait_host(6);
    check(!rx_blocked && rx_free == 9'd256, "rx free after flush");
    rx_random_ready = 1'b1;
    rx_send(30);
    wait_host(40);
    check(rx_expect.size() == 0, "rx after flush delivered");

    // transmit words and end markers in order
    fork
      begin
        tx_send_read(40, 6'd17);
        tx_send_read(0, 6'd0);
        tx_send_read(1, 6'd32);
        tx_send_read(0, 6'd1);
        tx_send_read(300, 6'd5);
      end
    join
    wait_host(400);
    check(tx_expect.size() == 0, "tx all items delivered");
    check(tx_empty, "tx empty after traffic");
    check(overflow_count == 0, "tx no overflow with a reader");

    // overflow with no reader
    tx_random_ready = 1'b0;
    wait_host(4);
    for (int i = 0; i < 260; i++) begin
      @(posedge core_clk);
      #0.5;
      tx_wr_valid = 1'b1;
      tx_wr_data  = i;
      if (i < 256) begin
        tx_expect.push_back({1'b0, 32'(i)});
      end
    end
    @(posedge core_clk);
    #0.5 tx_wr_valid = 1'b0;
    check(overflow_count == 4, $sformatf("tx overflow count %0d", overflow_count));
    tx_random_ready = 1'b1;
    wait_host(700);
    check(tx_expect.size() == 0 && tx_empty, "tx drained after overflow");

    // port A clock moves to core_clk and back while both FIFOs are idle
    @(posedge core_clk);
    #0.5 clock_select = 1'b1;
    rx_block = 1'b1;
    tx_block = 1'b1;
    wait_host(10);
    port_a_edges = 0;
    #(7.3 * 100);
    check(port_a_edges >= 99 && port_a_edges <= 101, $sformatf("port A on core_clk, %0d edges", port_a_edges));
    check(rx_blocked, "rx blocked while switched");
    @(posedge core_clk);
    #0.5 clock_select = 1'b0;
    rx_block = 1'b0;
    tx_block = 1'b0;
    wait_host(10);
    port_a_edges = 0;
    wait_host(50);
    check(port_a_edges >= 49 && port_a_edges <= 51, $sformatf("port A back on host_clk, %0d edges", port_a_edges));
    rx_send(10);
    tx_send_read(10, 6'd3);
    wait_host(100);
    check(rx_expect.size() == 0 && tx_expect.size() == 0, "traffic after switching back");

    // host reset clears both sides
    rx_random_ready = 1'b0;
    rx_send(5);
    wait_host(4);
    host_rst_n = 1'b0;
    core_rst_n = 1'b0;
    wait_host(3);
    host_rst_n = 1'b1;
    core_rst_n = 1'b1;
    rx_expect.delete();
    wait_host(8);
    check(rx_empty && rx_free == 9'd256 && rx_reset_seen, "rx cleared by reset");

    // test mode holds port A on host_clk whatever the select and scan_en
    rx_random_ready = 1'b0;
    tx_random_ready = 1'b0;
    wait_host(2);
    test_mode = 1'b1;
    scan_en   = 1'b1;
    @(posedge core_clk);
    #0.5 clock_select = 1'b1;
    wait_host(10);
    port_a_edges = 0;
    wait_host(50);
    check(port_a_edges == 50, $sformatf("port A on host_clk in test mode, %0d edges", port_a_edges));
    check(u_rx.u_clock_switch.core_gated == 1'b0, "core side closed in test mode");

    $display("fifo_tb: rx %0d words, tx %0d items, %0d errors", rx_seen, tx_seen, errors);
    if (errors == 0) begin
      $display("PASS fifo_tb");
    end else begin
      $display("FAIL fifo_tb");
    end
    $finish;
  end

  initial begin
    #2_000_000;
    $display("FAIL fifo_tb: timeout");
    $finish;
  end

endmodule
