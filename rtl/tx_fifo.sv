// Transmit FIFO: the core writes port B of a dual-port SRAM, the host reads port A, with the read end marker.
module tx_fifo (
  input  logic        host_clk,
  input  logic        core_clk,
  input  logic        host_rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  // CORE SIDE
  input  logic        wr_valid,
  input  logic [31:0] wr_data,
  input  logic        end_valid,
  input  logic [5:0]  end_bits,
  output logic        overflow_pulse,    // a word was dropped
  input  logic        block,             // MBIST
  output logic        empty,             // core view, end marker included

  // HOST SIDE, words and the end marker in order
  output logic        item_valid,
  output logic        item_end,          // the item is a read end marker
  output logic [31:0] item_data,         // word, or end bits in [5:0]
  input  logic        item_ready,

  // MBIST
  input  logic        mbist_clock_select,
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
  logic [8:0]  write_count;
  logic [8:0]  write_count_next;
  logic [8:0]  write_gray;
  logic [8:0]  read_gray_in_core;
  logic        full;
  logic        write_accept;
  logic        core_ptr_clk;
  logic        end_accept;
  logic [2:0]  marker_write;
  logic [2:0]  marker_write_next;
  logic [2:0]  marker_write_gray;
  logic [2:0]  marker_read_gray_in_core;
  logic        markers_full;
  logic        end_clk;
  logic [14:0] marker_entry [4];     // {word count, end bits}
  logic [8:0]  write_gray_in_host;
  logic [2:0]  marker_write_gray_in_host;
  logic [2:0]  marker_read;
  logic [2:0]  marker_read_next;
  logic [2:0]  marker_read_gray;
  logic        marker_pending;
  logic [8:0]  marker_count;
  logic [5:0]  marker_bits;
  logic        marker_due;
  logic        marker_out;
  logic        marker_pop;
  logic        marker_clk;
  logic [8:0]  read_addr;
  logic [8:0]  read_addr_next;
  logic [8:0]  read_addr_gray;
  logic [8:0]  read_count;
  logic [8:0]  read_count_next;
  logic [8:0]  read_gray;
  logic        word_pop;
  logic        issue;
  logic        pending;
  logic        out_valid;
  logic        issue_clk;
  logic        pop_clk;
  logic        port_a_rst_n;
  logic        port_b_rst_n;
  logic [31:0] port_a_rdata;
  logic [31:0] port_b_rdata;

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

  // CORE SIDE
  sync_vector #(
    .WIDTH(9)
  ) u_read_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (read_gray),
    .q    (read_gray_in_core)
  );

  sync_vector #(
    .WIDTH(3)
  ) u_marker_read_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (marker_read_gray),
    .q    (marker_read_gray_in_core)
  );

  assign full              = write_gray == {~read_gray_in_core[8:7], read_gray_in_core[6:0]};
  assign write_accept      = wr_valid && !full && !block;
  assign write_count_next  = write_count + 9'd1;
  assign markers_full      = marker_write_gray == {~marker_read_gray_in_core[2:1], marker_read_gray_in_core[0]};
  assign end_accept        = end_valid && !markers_full;
  assign marker_write_next = marker_write + 3'd1;
  assign overflow_pulse    = (wr_valid && !write_accept) || (end_valid && markers_full);
  assign empty             = (write_gray == read_gray_in_core) && (marker_write_gray == marker_read_gray_in_core);

  clock_gate u_core_ptr_gate (
    .clk        (core_clk),
    .enable     (write_accept),
    .test_enable(scan_en),
    .gated_clk  (core_ptr_clk)
  );

  always_ff @(posedge core_ptr_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_count <= '0;
      write_gray  <= '0;
    end else begin
      write_count <= write_count_next;
      write_gray  <= write_count_next ^ (write_count_next >> 1);
    end
  end

  // END MARKERS, a queue of four, each with the word count at which it leaves
  clock_gate u_end_gate (
    .clk        (core_clk),
    .enable     (end_accept),
    .test_enable(scan_en),
    .gated_clk  (end_clk)
  );

  always_ff @(posedge end_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      marker_write      <= '0;
      marker_write_gray <= '0;
    end else begin
      marker_write      <= marker_write_next;
      marker_write_gray <= marker_write_next ^ (marker_write_next >> 1);
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_marker
    logic        entry_clk;
    logic [14:0] entry;

    clock_gate u_entry_gate (
      .clk        (core_clk),
      .enable     (end_accept && marker_write[1:0] == 2'(i)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        entry <= '0;
      end else begin
        entry <= {write_accept ? write_count_next : write_count, end_bits};
      end
    end

    assign marker_entry[i] = entry;
  end

  // HOST SIDE
  sync_vector #(
    .WIDTH(9)
  ) u_write_sync (
    .clk  (host_clk),
    .rst_n(host_rst_n),
    .d    (write_gray),
    .q    (write_gray_in_host)
  );

  sync_vector #(
    .WIDTH(3)
  ) u_marker_write_sync (
    .clk  (host_clk),
    .rst_n(host_rst_n),
    .d    (marker_write_gray),
    .q    (marker_write_gray_in_host)
  );

  // A queue entry is stable from its write pointer until the host has passed it.
  // Its word pointer is never overtaken, because the core writes the entry before any later word.
  assign marker_pending   = marker_write_gray_in_host != marker_read_gray;
  assign marker_count     = marker_entry[marker_read[1:0]][14:6];
  assign marker_bits      = marker_entry[marker_read[1:0]][5:0];
  assign marker_due       = marker_pending && (read_addr == marker_count);
  assign marker_out       = marker_due && !pending && !out_valid;
  assign marker_pop       = marker_out && item_ready;
  assign word_pop         = out_valid && item_ready;
  assign issue            = host_selected && (read_addr_gray != write_gray_in_host) && !marker_due
                            && !pending && (!out_valid || item_ready);
  assign read_addr_next   = read_addr + 9'd1;
  assign read_count_next  = read_count + 9'd1;
  assign marker_read_next = marker_read + 3'd1;

  assign item_valid = out_valid || marker_out;
  assign item_end   = !out_valid;
  assign item_data  = out_valid ? port_a_rdata : {26'd0, marker_bits};

  clock_gate u_issue_gate (
    .clk        (host_clk),
    .enable     (issue),
    .test_enable(scan_en),
    .gated_clk  (issue_clk)
  );

  always_ff @(posedge issue_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      read_addr      <= '0;
      read_addr_gray <= '0;
    end else begin
      read_addr      <= read_addr_next;
      read_addr_gray <= read_addr_next ^ (read_addr_next >> 1);
    end
  end

  // the core sees a slot free only once its word has left
  clock_gate u_pop_gate (
    .clk        (host_clk),
    .enable     (word_pop),
    .test_enable(scan_en),
    .gated_clk  (pop_clk)
  );

  always_ff @(posedge pop_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      read_count <= '0;
      read_gray  <= '0;
    end else begin
      read_count <= read_count_next;
      read_gray  <= read_count_next ^ (read_count_next >> 1);
    end
  end

  clock_gate u_marker_gate (
    .clk        (host_clk),
    .enable     (marker_pop),
    .test_enable(scan_en),
    .gated_clk  (marker_clk)
  );

  always_ff @(posedge marker_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      marker_read      <= '0;
      marker_read_gray <= '0;
    end else begin
      marker_read      <= marker_read_next;
      marker_read_gray <= marker_read_next ^ (marker_read_next >> 1);
    end
  end

  // first word fall through, one read in flight at a time
  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      pending   <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      pending   <= issue;
      out_valid <= pending || (out_valid && !item_ready);
    end
  end

  // SRAM
  // A host reset during MBIST must not clear the read registers under test.
  assign port_a_rst_n = host_rst_n || (bist_en_a && !test_mode);
  assign port_b_rst_n = core_rst_n || (bist_en_b && !test_mode);

  sram_2p u_tx_fifo_ram (
    .scan_en   (scan_en),
    .a_clk     (port_a_clk),
    .a_rst_n   (port_a_rst_n),
    .a_read    (issue),
    .a_write   (1'b0),
    .a_addr    (read_addr[7:0]),
    .a_wdata   ('0),
    .a_rdata   (port_a_rdata),
    .a_bist_en (bist_en_a),
    .b_clk     (core_clk),
    .b_rst_n   (port_b_rst_n),
    .b_read    (1'b0),
    .b_write   (write_accept),
    .b_addr    (write_count[7:0]),
    .b_wdata   (wr_data),
    .b_rdata   (port_b_rdata),
    .b_bist_en (bist_en_b),
    .bist_read (bist_read),
    .bist_write(bist_write),
    .bist_addr (bist_addr),
    .bist_wdata(bist_wdata)
  );

  assign bist_rdata_a = port_a_rdata;
  assign bist_rdata_b = port_b_rdata;

endmodule
