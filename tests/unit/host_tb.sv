`timescale 1ns/1ps
module host_tb;

  logic host_clk = 1'b0;
  logic core_clk = 1'b0;
  logic rst_host_n = 1'b0;
  logic rst_core_n = 1'b0;
  int   errors = 0;

  always #10.0 host_clk = ~host_clk;
  always #3.65 core_clk = ~core_clk;

  // RESETS
  logic host_rst_n;
  logic core_rst_n;
  logic core_seen_in_host_n;
  logic shared_host_rst_n;
  logic shared_core_rst_n;

  reset_sync u_host_reset   (.clk(host_clk), .rst_in_n(rst_host_n), .test_mode(1'b0), .rst_out_n(host_rst_n));
  reset_sync u_core_reset   (.clk(core_clk), .rst_in_n(rst_core_n), .test_mode(1'b0), .rst_out_n(core_rst_n));
  reset_sync u_core_in_host (.clk(host_clk), .rst_in_n(rst_core_n), .test_mode(1'b0), .rst_out_n(core_seen_in_host_n));
  reset_sync u_shared_host  (.clk(host_clk), .rst_in_n(rst_host_n && rst_core_n), .test_mode(1'b0),
                             .rst_out_n(shared_host_rst_n));
  reset_sync u_shared_core  (.clk(core_clk), .rst_in_n(rst_host_n && rst_core_n), .test_mode(1'b0),
                             .rst_out_n(shared_core_rst_n));

  // HOST LINK
  logic [7:0]  rx_data = '0;
  logic        rx_valid = 1'b0;
  logic        rx_ready;
  logic [7:0]  tx_data;
  logic        tx_valid;
  logic        tx_ready = 1'b0;
  logic        rxf_wr_valid;
  logic [31:0] rxf_wr_data;
  logic [8:0]  rxf_free_words;
  logic        rxf_blocked;
  logic        txf_item_valid;
  logic        txf_item_end;
  logic [31:0] txf_item_data;
  logic        txf_item_ready;
  logic        req_valid;
  logic        req_write;
  logic [7:0]  req_addr;
  logic [31:0] req_wdata;
  logic        req_done;
  logic [31:0] req_rdata;

  host_link u_host_link (
    .clk           (host_clk),
    .rst_n         (host_rst_n),
    .core_in_reset (!core_seen_in_host_n),
    .scan_en       (1'b0),
    .rx_data       (rx_data),
    .rx_valid      (rx_valid),
    .rx_ready      (rx_ready),
    .tx_data       (tx_data),
    .tx_valid      (tx_valid),
    .tx_ready      (tx_ready),
    .rxf_wr_valid  (rxf_wr_valid),
    .rxf_wr_data   (rxf_wr_data),
    .rxf_free_words(rxf_free_words),
    .rxf_blocked   (rxf_blocked),
    .txf_item_valid(txf_item_valid),
    .txf_item_end  (txf_item_end),
    .txf_item_data (txf_item_data),
    .txf_item_ready(txf_item_ready),
    .req_valid     (req_valid),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .req_done      (req_done),
    .req_rdata     (req_rdata)
  );

  // BRIDGE
  logic        core_req;
  logic        core_write;
  logic [7:0]  core_addr;
  logic [31:0] core_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;

  reg_bridge u_bridge (
    .host_clk      (host_clk),
    .core_clk      (core_clk),
    .host_rst_n    (shared_host_rst_n),
    .core_rst_n    (shared_core_rst_n),
    .scan_en       (1'b0),
    .host_req_valid(req_valid),
    .host_req_write(req_write),
    .host_req_addr (req_addr),
    .host_req_wdata(req_wdata),
    .host_req_done (req_done),
    .host_req_rdata(req_rdata),
    .core_req      (core_req),
    .core_write    (core_write),
    .core_addr     (core_addr),
    .core_wdata    (core_wdata),
    .core_ack      (core_ack),
    .core_rdata    (core_rdata)
  );

  // REGISTER FILE
  logic        read_gate;
  logic        write_gate;
  logic        adapt_enable;
  logic [15:0] write_words;
  logic [1:0]  zone;
  logic [11:0] loop_config;
  logic        read_active = 1'b0;
  logic        read_done_pulse = 1'b0;
  logic        write_active = 1'b0;
  logic        band_load;
  logic        band_store;
  logic [5:0]  band;
  logic        band_busy;
  logic        band_refused_pulse;
  logic        tap_req;
  logic        tap_req_write;
  logic [3:0]  tap_req_index;
  logic [15:0] tap_req_wdata;
  logic        tap_ack;
  logic        tap_refused;
  logic [15:0] tap_req_rdata;
  logic        mem_req;
  logic        mem_write;
  logic [2:0]  mem_sel;
  logic [7:0]  mem_addr;
  logic [31:0] mem_wdata;
  logic        mem_ack;
  logic        mem_refused;
  logic [31:0] mem_rdata;
  logic        band_mem_ack;
  logic        band_mem_refused;
  logic [31:0] band_mem_rdata;
  logic        table_ack = 1'b0;
  logic [31:0] table_rdata = '0;
  logic        mbist_start;
  logic        mbist_busy = 1'b0;
  logic [7:0]  fail_addr [11];
  logic        tx_overflow_pulse;

  for (genvar p = 0; p < 11; p++) begin : g_fail
    assign fail_addr[p] = 8'(p + 1);
  end

  reg_file u_reg_file (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .scan_en             (1'b0),
    .req                 (core_req),
    .req_write           (core_write),
    .req_addr            (core_addr),
    .req_wdata           (core_wdata),
    .ack                 (core_ack),
    .rdata               (core_rdata),
    .read_gate           (read_gate),
    .write_gate          (write_gate),
    .adapt_enable        (adapt_enable),
    .write_words         (write_words),
    .zone                (zone),
    .loop_config         (loop_config),
    .read_active         (read_active),
    .read_done_pulse     (read_done_pulse),
    .sample_count        (32'd1000),
    .adc_cycles          (32'd1001),
    .timing_integrator   (32'hFFFF_FFF0),
    .gain                (16'h0400),
    .offset              (16'hFFFE),
    .tx_overflow_pulse   (tx_overflow_pulse),
    .sample_overflow     (1'b0),
    .write_active        (write_active),
    .write_done_pulse    (1'b0),
    .write_underrun_pulse(1'b0),
    .write_reset_pulse   (1'b0),
    .band_load           (band_load),
    .band_store          (band_store),
    .band                (band),
    .band_busy           (band_busy),
    .band_refused_pulse  (band_refused_pulse),
    .tap_req             (tap_req),
    .tap_req_write       (tap_req_write),
    .tap_req_index       (tap_req_index),
    .tap_req_wdata       (tap_req_wdata),
    .tap_ack             (tap_ack),
    .tap_refused         (tap_refused),
    .tap_req_rdata       (tap_req_rdata),
    .mem_req             (mem_req),
    .mem_write           (mem_write),
    .mem_sel             (mem_sel),
    .mem_addr            (mem_addr),
    .mem_wdata           (mem_wdata),
    .mem_ack             (mem_ack),
    .mem_refused         (mem_refused),
    .mem_rdata           (mem_rdata),
    .mbist_start         (mbist_start),
    .mbist_busy          (mbist_busy),
    .mbist_done          (1'b1),
    .mbist_refused       (1'b0),
    .mbist_pass          (1'b1),
    .mbist_fail          (11'h401),
    .mbist_fail_addr     (fail_addr),
    .mbist_fail_valid    (11'h401)
  );

  // pulse tables stand in for the write path, one cycle to answer
  logic [31:0] table_mem [3][256];
  assign mem_ack     = mem_sel[2] ? table_ack : band_mem_ack;
  assign mem_refused = mem_sel[2] ? write_active : band_mem_refused;
  assign mem_rdata   = mem_sel[2] ? table_rdata : band_mem_rdata;

  always @(posedge core_clk) begin
    table_ack <= mem_req && mem_sel[2] && !table_ack;
    if (mem_req && mem_sel[2] && !table_ack) begin
      table_rdata <= write_active ? 32'd0 : table_mem[mem_sel[1:0]][mem_addr];
      if (mem_write && !write_active) begin
        table_mem[mem_sel[1:0]][mem_addr] <= mem_wdata;
      end
    end
  end

  // BAND CONTROL and the equalizer taps
  logic        tap_write;
  logic [3:0]  tap_index;
  logic [15:0] tap_wdata;
  logic [15:0] taps [16];
  logic [3:0]  coef_read;
  logic [3:0]  coef_write;
  logic [7:0]  coef_addr;
  logic [31:0] coef_wdata;
  logic [31:0] coef_rdata [4];

  band_control u_band (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (1'b0),
    .band_load         (band_load),
    .band_store        (band_store),
    .band              (band),
    .read_busy         (read_gate || read_active),
    .mbist_active      (mbist_busy),
    .band_busy         (band_busy),
    .band_refused_pulse(band_refused_pulse),
    .tap_req           (tap_req),
    .tap_req_write     (tap_req_write),
    .tap_req_index     (tap_req_index),
    .tap_req_wdata     (tap_req_wdata),
    .tap_ack           (tap_ack),
    .tap_refused       (tap_refused),
    .tap_req_rdata     (tap_req_rdata),
    .mem_req           (mem_req && !mem_sel[2]),
    .mem_write         (mem_write),
    .mem_ram           (mem_sel[1:0]),
    .mem_addr          (mem_addr),
    .mem_wdata         (mem_wdata),
    .mem_ack           (band_mem_ack),
    .mem_refused       (band_mem_refused),
    .mem_rdata         (band_mem_rdata),
    .tap_write         (tap_write),
    .tap_index         (tap_index),
    .tap_wdata         (tap_wdata),
    .tap_rdata         (taps[tap_index]),
    .coef_read         (coef_read),
    .coef_write        (coef_write),
    .coef_addr         (coef_addr),
    .coef_wdata        (coef_wdata),
    .coef_rdata        (coef_rdata)
  );

  always @(posedge core_clk) begin
    if (tap_write) begin
      taps[tap_index] <= tap_wdata;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_coef
    sram_1p u_coef_ram (
      .clk       (core_clk),
      .rst_n     (core_rst_n),
      .scan_en   (1'b0),
      .read      (coef_read[i]),
      .write     (coef_write[i]),
      .addr      (coef_addr),
      .wdata     (coef_wdata),
      .rdata     (coef_rdata[i]),
      .bist_en   (1'b0),
      .bist_read (1'b0),
      .bist_write(1'b0),
      .bist_addr (8'd0),
      .bist_wdata(32'd0)
    );
  end

  int band_busy_cycles = 0;
  int band_busy_longest = 0;
  always @(posedge core_clk) begin
    if (band_busy) begin
      band_busy_cycles++;
      if (band_busy_cycles > band_busy_longest) begin
        band_busy_longest = band_busy_cycles;
      end
    end else begin
      band_busy_cycles = 0;
    end
  end

  // FIFOS
  logic        rx_valid_core;
  logic [31:0] rx_data_core;
  logic        rx_ready_core = 1'b0;
  logic        rx_empty;
  logic        rx_reset_seen;
  logic        tx_wr_valid = 1'b0;
  logic [31:0] tx_wr_data = '0;
  logic        tx_end_valid = 1'b0;
  logic [5:0]  tx_end_bits = '0;
  logic        tx_empty;
  logic [31:0] unused_bist [4];

  rx_fifo u_rx_fifo (
    .host_clk          (host_clk),
    .core_clk          (core_clk),
    .host_rst_n        (shared_host_rst_n),
    .core_rst_n        (shared_core_rst_n),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .wr_valid          (rxf_wr_valid),
    .wr_data           (rxf_wr_data),
    .free_words        (rxf_free_words),
    .blocked           (rxf_blocked),
    .rd_valid          (rx_valid_core),
    .rd_data           (rx_data_core),
    .rd_ready          (rx_ready_core),
    .flush             (1'b0),
    .block             (mbist_busy),
    .empty             (rx_empty),
    .reset_seen        (rx_reset_seen),
    .clear_reset_seen  (1'b0),
    .mbist_clock_select(1'b0),
    .bist_en_a         (1'b0),
    .bist_en_b         (1'b0),
    .bist_read         (1'b0),
    .bist_write        (1'b0),
    .bist_addr         (8'd0),
    .bist_wdata        (32'd0),
    .bist_rdata_a      (unused_bist[0]),
    .bist_rdata_b      (unused_bist[1])
  );

  tx_fifo u_tx_fifo (
    .host_clk          (host_clk),
    .core_clk          (core_clk),
    .host_rst_n        (shared_host_rst_n),
    .core_rst_n        (shared_core_rst_n),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .wr_valid          (tx_wr_valid),
    .wr_data           (tx_wr_data),
    .end_valid         (tx_end_valid),
    .end_bits          (tx_end_bits),
    .overflow_pulse    (tx_overflow_pulse),
    .block             (mbist_busy),
    .empty             (tx_empty),
    .item_valid        (txf_item_valid),
    .item_end          (txf_item_end),
    .item_data         (txf_item_data),
    .item_ready        (txf_item_ready),
    .mbist_clock_select(1'b0),
    .bist_en_a         (1'b0),
    .bist_en_b         (1'b0),
    .bist_read         (1'b0),
    .bist_write        (1'b0),
    .bist_addr         (8'd0),
    .bist_wdata        (32'd0),
    .bist_rdata_a      (unused_bist[2]),
    .bist_rdata_b      (unused_bist[3])
  );

  // HOST MODEL
  logic [7:0] received [$];
  logic [31:0] core_words [$];
  bit tx_random = 1'b1;

  always @(posedge host_clk) begin
    if (tx_valid && tx_ready) begin
      received.push_back(tx_data);
    end
    tx_ready <= tx_random ? ($urandom_range(0, 3) != 0) : 1'b1;
  end

  // tx_data and tx_valid stay put while tx_ready is low
  logic [7:0] held_data;
  logic       held_valid = 1'b0;
  always @(posedge host_clk) begin
    if (held_valid && !(tx_valid && tx_data == held_data)) begin
      $display("FAIL tx changed while not ready");
      errors++;
    end
    held_valid <= tx_valid && !tx_ready;
    held_data  <= tx_data;
  end

  always @(posedge core_clk) begin
    if (rx_valid_core && rx_ready_core) begin
      core_words.push_back(rx_data_core);
    end
  end

  int ready_low_longest = 0;
  int ready_low_count = 0;
  bit count_ready = 1'b0;
  always @(posedge host_clk) begin
    if (count_ready && !rx_ready && host_rst_n && core_seen_in_host_n) begin
      ready_low_count++;
      if (ready_low_count > ready_low_longest) begin
        ready_low_longest = ready_low_count;
      end
    end else begin
      ready_low_count = 0;
    end
  end

  task automatic send_byte(input logic [7:0] value);
    @(negedge host_clk);
    rx_data  = value;
    rx_valid = 1'b1;
    @(posedge host_clk);
    while (!rx_ready) begin
      @(posedge host_clk);
    end
    #1;
    rx_valid = 1'b0;
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] value);
    send_byte(8'h10);
    send_byte(addr);
    for (int i = 0; i < 4; i++) begin
      send_byte(value[8*i +: 8]);
    end
  endtask

  task automatic reg_read_request(input logic [7:0] addr);
    send_byte(8'h11);
    send_byte(addr);
  endtask

  task automatic take_bytes(input int count, output logic [7:0] bytes [$]);
    int waited = 0;
    bytes.delete();
    while (received.size() < count && waited < 2000) begin
      @(posedge host_clk);
      waited++;
    end
    for (int i = 0; i < count && received.size() > 0; i++) begin
      bytes.push_back(received.pop_front());
    end
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] value);
    logic [7:0] bytes [$];
    reg_read_request(addr);
    take_bytes(6, bytes);
    if (bytes.size() != 6 || bytes[0] != 8'h91 || bytes[1] != addr) begin
      $display("FAIL read of %02x: bad response packet (%0d bytes)", addr, bytes.size());
      errors++;
      value = 'x;
    end else begin
      value = {bytes[5], bytes[4], bytes[3], bytes[2]};
    end
  endtask

  task automatic expect_reg(input logic [7:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(addr, value);
    if (value !== expected) begin
      $display("FAIL %s: register %02x reads %08x, expected %08x", what, addr, value, expected);
      errors++;
    end
  endtask

  task automatic send_bits(input logic [7:0] length, input logic [31:0] first);
    send_byte(8'h20);
    send_byte(length);
    for (int i = 0; i < length; i++) begin
      send_byte(8'(first + i));
    end
  endtask

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $display("FAIL %s", what);
      errors++;
    end
  endtask

  task automatic core_push(input logic [31:0] word);
    @(posedge core_clk);
    #0.5 tx_wr_valid = 1'b1;
    tx_wr_data = word;
    @(posedge core_clk);
    #0.5 tx_wr_valid = 1'b0;
  endtask

  task automatic core_end(input logic [5:0] bits);
    @(posedge core_clk);
    #0.5 tx_end_valid = 1'b1;
    tx_end_bits = bits;
    @(posedge core_clk);
    #0.5 tx_end_valid = 1'b0;
  endtask

  int wake_cycles;
  logic [31:0] value;
  logic [7:0]  bytes [$];

  initial begin
    for (int i = 0; i < 16; i++) begin
      taps[i] = 16'(i * 3);
    end
    #100;
    rst_core_n = 1'b1;
    rst_host_n = 1'b1;
    wake_cycles = 0;
    @(posedge host_clk);
    while (!rx_ready) begin
      @(posedge host_clk);
      wake_cycles++;
    end
    check(wake_cycles >= 3 && wake_cycles <= 6, $sformatf("ready %0d cycles after reset", wake_cycles));
    count_ready = 1'b1;

    // IDENTIFIER AND LINK REGISTERS
    expect_reg(8'h10, 32'h5244_4301, "ID");
    expect_reg(8'h02, 32'd256, "RX_FREE after reset");
    expect_reg(8'h00, 32'd0, "LINK_STATUS after reset");
    expect_reg(8'h0F, 32'd0, "unused host address");
    expect_reg(8'h55, 32'd0, "unused core address");
    expect_reg(8'h1D, 32'hFFFE_0400, "GAIN");
    expect_reg(8'h19, 32'h0000_09B4, "LOOP_CONFIG reset");

    // CONFIGURATION
    reg_write(8'h11, 32'h0000_0004);
    reg_write(8'h13, 32'h0001_2345);
    reg_write(8'h14, 32'hFFFF_FFFF);
    reg_write(8'h19, 32'h0000_0ABC);
    expect_reg(8'h11, 32'h0000_0004, "CONTROL");
    expect_reg(8'h13, 32'h0000_2345, "WRITE_WORDS");
    expect_reg(8'h14, 32'h0000_0003, "ZONE");
    expect_reg(8'h19, 32'h0000_0ABC, "LOOP_CONFIG");
    check(loop_config == 12'hABC && zone == 2'd3 && write_words == 16'h2345 && adapt_enable, "control outputs");

    // a register write has taken effect before the next packet is accepted
    reg_write(8'h11, 32'h0000_0005);
    send_byte(8'h55);
    check(read_gate, "read_gate set before the next byte");
    reg_write(8'h11, 32'h0000_0000);

    // FRAMING ERRORS
    expect_reg(8'h00, 32'h0000_0002, "bad_header");
    send_bits(8'd6, 32'h40);
    send_bits(8'd68, 32'h40);
    send_bits(8'd0, 32'h40);
    expect_reg(8'h00, 32'h0000_0006, "bad_length");
    reg_write(8'h01, 32'h0000_0002);
    expect_reg(8'h00, 32'h0000_0004, "LINK_CLEAR of bad_header");
    reg_write(8'h01, 32'h0000_0007);
    expect_reg(8'h00, 32'h0000_0000, "LINK_CLEAR all");

    // CHANNEL BITS
    send_bits(8'd8, 32'h10);
    repeat (10) @(posedge host_clk);
    expect_reg(8'h02, 32'd254, "RX_FREE after 2 words");
    rx_ready_core = 1'b1;
    repeat (20) @(posedge host_clk);
    check(core_words.size() == 2 && core_words[0] == 32'h1312_1110 && core_words[1] == 32'h1716_1514,
          "channel bit words");
    rx_ready_core = 1'b0;
    core_words.delete();
    for (int i = 0; i < 16; i++) begin
      send_bits(8'd64, 32'(i));
    end
    repeat (10) @(posedge host_clk);
    expect_reg(8'h02, 32'd0, "RX_FREE when full");
    expect_reg(8'h00, 32'h0000_0000, "no overflow while it fits");
    send_bits(8'd4, 32'h99);
    expect_reg(8'h00, 32'h0000_0001, "rx_overflow");
    rx_ready_core = 1'b1;
    repeat (300) @(posedge host_clk);
    check(core_words.size() == 256 && core_words[255] == 32'h4E4D_4C4B, $sformatf("256 words stored, %0d", core_words.size()));
    rx_ready_core = 1'b0;
    core_words.delete();
    reg_write(8'h01, 32'h0000_0001);

    // MEMORY ACCESS with auto-increment
    reg_write(8'h17, 32'h0000_0105);
    reg_write(8'h18, 32'hA000_0001);
    reg_write(8'h18, 32'hA000_0002);
    reg_write(8'h18, 32'hA000_0003);
    expect_reg(8'h17, 32'h0000_0108, "MEM_ADDR after three writes");
    check(g_coef[1].u_coef_ram.u_ram.i_SRAM_1P_behavioral_bm_bist.memory[6] == 32'hA000_0002, "coefficient SRAM word");
    reg_write(8'h17, 32'h0000_0105);
    expect_reg(8'h18, 32'hA000_0001, "MEM_DATA read 1");
    expect_reg(8'h18, 32'hA000_0002, "MEM_DATA read 2");
    expect_reg(8'h18, 32'hA000_0003, "MEM_DATA read 3");
    reg_write(8'h17, 32'h0000_05FF);
    reg_write(8'h18, 32'h0000_000E);
    expect_reg(8'h17, 32'h0000_0500, "MEM_ADDR wraps in its memory");
    reg_write(8'h17, 32'h0000_05FF);
    expect_reg(8'h18, 32'h0000_000E, "pulse table read");
    write_active = 1'b1;
    reg_write(8'h17, 32'h0000_05FF);
    expect_reg(8'h18, 32'h0000_0000, "pulse table refused during a write");
    expect_reg(8'h12, 32'h0000_0204, "band_refused with write_active");
    write_active = 1'b0;
    reg_write(8'h17, 32'h0000_0000);
    expect_reg(8'h18, 32'h0000_0000, "coefficient word 0");
    expect_reg(8'h12, 32'h0000_0000, "band_refused cleared by an accepted access");

    // TAPS AND BANDS
    expect_reg(8'h23, 32'd9, "TAP 3 read");
    reg_write(8'h23, 32'h0000_1234);
    expect_reg(8'h23, 32'h0000_1234, "TAP 3 write");
    expect_reg(8'h2C, 32'd0, "TAP beyond EQ_TAPS");
    reg_write(8'h15, 32'd2);
    reg_write(8'h16, 32'd2);
    expect_reg(8'h15, 32'd2, "BAND");
    check(g_coef[3].u_coef_ram.u_ram.i_SRAM_1P_behavioral_bm_bist.memory[8] == 32'h0000_1234, "band store of tap 3");
    check(g_coef[2].u_coef_ram.u_ram.i_SRAM_1P_behavioral_bm_bist.memory[10] == 32'd30, "band store of tap 10");
    for (int i = 0; i < 11; i++) begin
      reg_write(8'(8'h20 + i), 32'h0000_7000);
    end
    reg_write(8'h16, 32'd1);
    expect_reg(8'h23, 32'h0000_1234, "band load of tap 3");
    expect_reg(8'h2A, 32'd30, "band load of tap 10");
    expect_reg(8'h20, 32'd0, "band load of tap 0");
    check(band_busy_longest <= 16, $sformatf("band busy %0d cycles", band_busy_longest));

    read_active = 1'b1;
    reg_write(8'h16, 32'd1);
    expect_reg(8'h12, 32'h0000_0201, "band command refused while reading");
    reg_write(8'h23, 32'h0000_5555);
    expect_reg(8'h23, 32'h0000_1234, "tap write refused while reading");
    read_active = 1'b0;
    reg_write(8'h16, 32'd2);
    expect_reg(8'h12, 32'h0000_0000, "band_refused cleared");

    // MBIST REGISTERS
    expect_reg(8'h31, 32'h0000_401A, "MBIST_STATUS");
    expect_reg(8'h4A, 32'h0000_010B, "MBIST_FAIL 10");
    expect_reg(8'h45, 32'h0000_0006, "MBIST_FAIL 5");
    mbist_busy = 1'b1;
    reg_write(8'h11, 32'h0000_0003);
    expect_reg(8'h11, 32'h0000_0000, "gates held low during MBIST");
    expect_reg(8'h00, 32'h0000_0010, "rx_blocked during MBIST");
    send_bits(8'd4, 32'h77);
    expect_reg(8'h00, 32'h0000_0011, "channel bits dropped during MBIST");
    mbist_busy = 1'b0;
    reg_write(8'h01, 32'h0000_0001);

    // DETECTED BITS, with a read response passing them
    tx_random = 1'b0;
    core_push(32'hCAFE_0001);
    core_push(32'hCAFE_0002);
    core_end(6'd9);
    take_bytes(12, bytes);
    check(bytes.size() == 12 && bytes[0] == 8'hA0 && bytes[1] == 8'h01 && bytes[4] == 8'hCA && bytes[5] == 8'hA0
          && bytes[10] == 8'hA1 && bytes[11] == 8'h09, "detected-bit and read end packets");
    core_push(32'hBEEF_0001);
    core_push(32'hBEEF_0002);
    core_push(32'hBEEF_0003);
    core_end(6'd32);
    reg_read_request(8'h10);
    take_bytes(23, bytes);
    check(bytes.size() == 23, "three words, end and response");
    begin
      int response_at = -1;
      for (int i = 0; i < bytes.size(); i++) begin
        if (bytes[i] == 8'h91 && response_at < 0) begin
          response_at = i;
        end
      end
      check(response_at == 5 || response_at == 10 || response_at == 15, $sformatf("response between packets, at %0d", response_at));
    end
    tx_random = 1'b1;
    check(ready_low_longest <= 12, $sformatf("rx_ready low at most 12 cycles, %0d", ready_low_longest));

    // CORE RESET with a request in flight
    fork
      reg_read_request(8'h12);
      begin
        repeat (2) @(posedge host_clk);
        rst_core_n = 1'b0;
        repeat (3) @(posedge host_clk);
        rst_core_n = 1'b1;
      end
    join
    count_ready = 1'b0;
    repeat (40) @(posedge host_clk);
    received.delete();
    count_ready = 1'b1;
    expect_reg(8'h10, 32'h5244_4301, "link alive after a core reset");
    expect_reg(8'h11, 32'h0000_0000, "CONTROL cleared by core reset");

    $display("host_tb: band busy at most %0d core cycles, rx_ready low at most %0d host cycles, %0d errors",
             band_busy_longest, ready_low_longest, errors);
    if (errors == 0) begin
      $display("PASS host_tb");
    end else begin
      $display("FAIL host_tb");
    end
    $finish;
  end

  initial begin
    #5_000_000;
    $display("FAIL host_tb: timeout");
    $finish;
  end

endmodule
