// Receive FIFO: host writes port A of a dual-port SRAM, the core reads port B.
module rx_fifo (
  input  logic        host_clk,
  input  logic        core_clk,
  input  logic        host_rst_n,        // host or core reset, synchronized to host_clk
  input  logic        core_rst_n,        // host or core reset, synchronized to core_clk
  input  logic        scan_en,
  input  logic        test_mode,

  // HOST SIDE
  input  logic        wr_valid,
  input  logic [31:0] wr_data,
  output logic [8:0]  free_words,        // host-side count, 0 while blocked
  output logic        blocked,           // synchronized block from the core side

  // CORE SIDE
  output logic        rd_valid,
  output logic [31:0] rd_data,
  input  logic        rd_ready,
  input  logic        flush,             // discard contents and block while high
  input  logic        block,             // MBIST, refuse new packets
  output logic        empty,             // core view
  output logic        reset_seen,        // level, set by a reset of the host side, cleared by clear_reset_seen
  input  logic        clear_reset_seen,

  // MBIST
  input  logic        mbist_clock_select, // port A on core_clk
  input  logic        bist_en_a,
  input  logic        bist_en_b,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_wdata,
  output logic [31:0] bist_rdata_a,
  output logic [31:0] bist_rdata_b
);

  logic        port_a_clk;
  logic        host_selected;
  logic        block_core;
  logic        block_in_host;
  logic        write_accept;
  logic [8:0]  write_count;
  logic [8:0]  write_count_next;
  logic [8:0]  write_gray;
  logic [8:0]  read_gray_in_host;
  logic [8:0]  read_count_in_host;
  logic [8:0]  used_words;
  logic        host_ptr_clk;
  logic [8:0]  write_gray_in_core;
  logic [8:0]  write_count_in_core;
  logic [8:0]  read_addr;
  logic [8:0]  read_addr_next;
  logic [8:0]  read_addr_gray;
  logic [8:0]  read_count;
  logic [8:0]  read_count_next;
  logic [8:0]  read_gray;
  logic        word_pop;
  logic        pop_clk;
  logic        stored;
  logic        issue;
  logic        pending;
  logic        out_valid;
  logic        core_ptr_clk;
  logic        port_a_rst_n;
  logic        port_b_rst_n;
  logic [31:0] port_a_rdata;
  logic [31:0] port_b_rdata;

  function automatic logic [8:0] gray_to_binary(input logic [8:0] gray);
    logic [8:0] binary;
    binary[8] = gray[8];
    for (int i = 7; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  // PORT A CLOCK
  clock_switch u_clock_switch (
    .host_clk     (host_clk),
    .core_clk     (core_clk),
    .host_rst_n   (host_rst_n),
    .core_rst_n   (core_rst_n),
    .test_mode    (test_mode),
    .select_core  (mbist_clock_select),
    .host_selected(host_selected),
    .clk_out      (port_a_clk)
  );

  // HOST SIDE
  sync_bit #(
    .RESET_VALUE(1'b1)
  ) u_block_sync (
    .clk  (host_clk),
    .rst_n(host_rst_n),
    .d    (block_core),
    .q    (block_in_host)
  );

  sync_vector #(
    .WIDTH(9)
  ) u_read_sync (
    .clk  (host_clk),
    .rst_n(host_rst_n),
    .d    (read_gray),
    .q    (read_gray_in_host)
  );

  assign blocked            = block_in_host || !host_selected;
  assign read_count_in_host = gray_to_binary(read_gray_in_host);
  assign used_words         = write_count - read_count_in_host;
  assign free_words         = blocked ? 9'd0 : 9'd256 - used_words;
  assign write_accept       = wr_valid && !blocked && !used_words[8];
  assign write_count_next   = write_count + 9'd1;

  clock_gate u_host_ptr_gate (
    .clk        (host_clk),
    .enable     (write_accept),
    .test_enable(scan_en),
    .gated_clk  (host_ptr_clk)
  );

  always_ff @(posedge host_ptr_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      write_count <= '0;
      write_gray  <= '0;
    end else begin
      write_count <= write_count_next;
      write_gray  <= write_count_next ^ (write_count_next >> 1);
    end
  end

  // CORE SIDE
  sync_vector #(
    .WIDTH(9)
  ) u_write_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (write_gray),
    .q    (write_gray_in_core)
  );

  assign write_count_in_core = gray_to_binary(write_gray_in_core);
  assign stored              = read_addr_gray != write_gray_in_core;
  assign issue               = stored && !flush && !pending && (!out_valid || rd_ready);
  assign word_pop            = out_valid && rd_ready && !flush;
  assign read_addr_next      = flush ? write_count_in_core : read_addr + 9'd1;
  assign read_count_next     = flush ? write_count_in_core : read_count + 9'd1;
  assign rd_valid            = out_valid;
  assign rd_data             = port_b_rdata;
  assign empty               = !stored && !pending && !out_valid;

  clock_gate u_core_ptr_gate (
    .clk        (core_clk),
    .enable     (issue || flush),
    .test_enable(scan_en),
    .gated_clk  (core_ptr_clk)
  );

  always_ff @(posedge core_ptr_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_addr      <= '0;
      read_addr_gray <= '0;
    end else begin
      read_addr      <= read_addr_next;
      read_addr_gray <= read_addr_next ^ (read_addr_next >> 1);
    end
  end

  // the host sees a slot free only once its word has left the read register
  clock_gate u_pop_gate (
    .clk        (core_clk),
    .enable     (word_pop || flush),
    .test_enable(scan_en),
    .gated_clk  (pop_clk)
  );

  always_ff @(posedge pop_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_count <= '0;
      read_gray  <= '0;
    end else begin
      read_count <= read_count_next;
      read_gray  <= read_count_next ^ (read_count_next >> 1);
    end
  end

  // first word fall through, one read in flight at a time
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pending    <= 1'b0;
      out_valid  <= 1'b0;
      block_core <= 1'b1;
    end else begin
      pending    <= issue;
      out_valid  <= !flush && (pending || (out_valid && !rd_ready));
      block_core <= flush || block;
    end
  end

  // set by every reset of the shared structure
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end else if (clear_reset_seen) begin
      reset_seen <= 1'b0;
    end
  end

  // SRAM
  // A host reset during MBIST must not clear the read registers under test.
  assign port_a_rst_n = host_rst_n || (bist_en_a && !test_mode);
  assign port_b_rst_n = core_rst_n || (bist_en_b && !test_mode);

  sram_2p u_rx_fifo_ram (
    .scan_en   (scan_en),
    .a_clk     (port_a_clk),
    .a_rst_n   (port_a_rst_n),
    .a_read    (1'b0),
    .a_write   (write_accept),
    .a_addr    (write_count[7:0]),
    .a_wdata   (wr_data),
    .a_rdata   (port_a_rdata),
    .a_bist_en (bist_en_a),
    .b_clk     (core_clk),
    .b_rst_n   (port_b_rst_n),
    .b_read    (issue),
    .b_write   (1'b0),
    .b_addr    (read_addr[7:0]),
    .b_wdata   ('0),
    .b_rdata   (port_b_rdata),
    .b_bist_en (bist_en_b),
    .bist_read (bist_read),
    .bist_write(bist_write),
    .bist_addr (bist_addr),
    .bist_wdata(bist_wdata)
  );

  assign bist_rdata_a = port_a_rdata;
  assign bist_rdata_b = port_b_rdata;

  // CHECKS
  always @(posedge host_clk) begin
    if (host_rst_n) begin
      assert (!(wr_valid && !blocked && used_words[8]));
    end
  end

endmodule
