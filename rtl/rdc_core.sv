// Chip core: every unit, the clock-domain crossings, the reset synchronizers and the single-port SRAMs.
module rdc_core #(
  parameter int EQ_TAPS = 11
) (
  input  logic       core_clk,
  input  logic       adc_clk,
  input  logic       host_clk,
  input  logic       rst_core_n,
  input  logic       rst_chan_n,
  input  logic       rst_host_n,

  // ADC AND LASER
  input  logic [7:0] adc_data,
  output logic       laser_clk,
  output logic       laser_gate,
  output logic [3:0] laser_lead,
  output logic [3:0] laser_trail,
  output logic [1:0] laser_level,

  // HOST LINK
  input  logic [7:0] host_rx_data,
  input  logic       host_rx_valid,
  output logic       host_rx_ready,
  output logic [7:0] host_tx_data,
  output logic       host_tx_valid,
  input  logic       host_tx_ready,

  // TEST
  input  logic       scan_en,
  input  logic       test_mode,
  input  logic [2:0] scan_in,            // chains are stitched by the flow
  output logic [2:0] scan_out
);

  // RESETS
  logic rst_core_sync_n;                 // core domain
  logic rst_host_sync_n;                 // host domain
  logic rst_core_at_host_n;              // core reset seen in the host domain
  logic rst_link_host_n;                 // host and core, host side of shared structures
  logic rst_link_core_n;                 // host and core, core side
  logic rst_chan_sync_n;                 // channel and core, channel side
  logic rst_chan_core_n;                 // channel and core, core side

  // CONTROL AND STATUS
  logic        read_gate;
  logic        read_gate_next;
  logic        write_gate;
  logic        adapt_enable;
  logic [15:0] write_words;
  logic [1:0]  zone;
  logic [11:0] loop_config;
  logic        read_active;
  logic        read_done_pulse;
  logic [31:0] sample_count;
  logic [31:0] timing_integrator;
  logic [15:0] gain;
  logic [15:0] offset;
  logic        tx_overflow_pulse;
  logic        write_active;
  logic        write_done_pulse;
  logic        write_underrun_pulse;
  logic        write_reset_pulse;

  // CHANNEL DOMAIN
  logic        capture_request;
  logic        chan_release;
  logic        read_gate_chan;
  logic        write_gate_chan;
  logic        capture_on;
  logic        capture_on_core;
  logic        sample_overflow;
  logic        sample_overflow_core;
  logic [31:0] adc_cycles;
  logic        laser_finished;
  logic        laser_finished_core;
  logic        laser_underrun;
  logic        laser_underrun_core;
  logic        chan_alive;

  // SAMPLE FIFO
  logic        sample_wr_valid;
  logic [7:0]  sample_wr_data;
  logic        sample_wr_full;
  logic        sample_rd_valid;
  logic [7:0]  sample_rd_data;
  logic        sample_pop;

  // LASER FIFO
  logic        laser_wr_valid;
  logic [11:0] laser_wr_data;
  logic        laser_wr_full;
  logic        laser_fifo_empty;
  logic        laser_rd_valid;
  logic [11:0] laser_rd_data;
  logic        laser_pop;
  logic [3:0]  laser_level_count;

  // HOST LINK AND FIFOS
  logic        rxf_wr_valid;
  logic [31:0] rxf_wr_data;
  logic [8:0]  rxf_free_words;
  logic        rxf_blocked;
  logic        rx_valid;
  logic [31:0] rx_data;
  logic        rx_ready;
  logic        rx_flush;
  logic        rx_empty;
  logic        rx_reset_seen;
  logic        txf_item_valid;
  logic        txf_item_end;
  logic [31:0] txf_item_data;
  logic        txf_item_ready;
  logic        tx_word_valid;
  logic [31:0] tx_word_data;
  logic        tx_end_valid;
  logic [5:0]  tx_end_bits;
  logic        tx_empty;

  // REGISTER REQUESTS
  logic        host_req_valid;
  logic        host_req_write;
  logic [7:0]  host_req_addr;
  logic [31:0] host_req_wdata;
  logic        host_req_done;
  logic [31:0] host_req_rdata;
  logic        core_req;
  logic        core_req_write;
  logic [7:0]  core_req_addr;
  logic [31:0] core_req_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;

  // BANDS, TAPS AND MEMORY ACCESS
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
  logic        tap_write;
  logic [3:0]  tap_index;
  logic [15:0] tap_wdata;
  logic [15:0] tap_rdata;
  logic        mem_req;
  logic        mem_write;
  logic [2:0]  mem_sel;
  logic [7:0]  mem_addr;
  logic [31:0] mem_wdata;
  logic        mem_ack;
  logic        mem_refused;
  logic [31:0] mem_rdata;
  logic        coef_mem_ack;
  logic        coef_mem_refused;
  logic [31:0] coef_mem_rdata;
  logic        table_mem_ack;
  logic        table_mem_refused;
  logic [31:0] table_mem_rdata;

  // SINGLE-PORT SRAMS
  logic [3:0]  coef_read;
  logic [3:0]  coef_write;
  logic [7:0]  coef_addr;
  logic [31:0] coef_wdata;
  logic [127:0] coef_rdata_bus;         // u_coef_ram[i] in bits 32i+31:32i
  logic [31:0] coef_rdata [4];
  logic [2:0]  table_read;
  logic [2:0]  table_write;
  logic [7:0]  table_addr;
  logic [31:0] table_wdata;
  logic [95:0]  table_rdata_bus;
  logic [31:0] table_rdata [3];

  // MBIST
  logic        mbist_start;
  logic        mbist_active;
  logic        mbist_busy;
  logic        mbist_done;
  logic        mbist_refused;
  logic        mbist_pass;
  logic [10:0] mbist_fail;
  logic [7:0]  mbist_fail_addr [11];
  logic [10:0] mbist_fail_valid;
  logic        mbist_fifo_reset;
  logic [10:0] bist_en;
  logic        bist_read;
  logic        bist_write;
  logic [7:0]  bist_addr;
  logic [31:0] bist_wdata;
  logic        fifo_clock_select;
  logic [31:0] bist_rdata [11];

  // CLOCKS AND TEST
  assign laser_clk = adc_clk;
  assign scan_out = 3'b000;

  // RESET SYNCHRONIZERS
  reset_sync u_rst_core (
    .clk      (core_clk),
    .rst_in_n (rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(rst_core_sync_n)
  );

  reset_sync u_rst_host (
    .clk      (host_clk),
    .rst_in_n (rst_host_n),
    .test_mode(test_mode),
    .rst_out_n(rst_host_sync_n)
  );

  reset_sync u_rst_core_at_host (
    .clk      (host_clk),
    .rst_in_n (rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(rst_core_at_host_n)
  );

  reset_sync u_rst_link_host (
    .clk      (host_clk),
    .rst_in_n (rst_host_n && rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(rst_link_host_n)
  );

  reset_sync u_rst_link_core (
    .clk      (core_clk),
    .rst_in_n (rst_host_n && rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(rst_link_core_n)
  );

  // The channel side leaves reset after the read path has taken the core side's release,
  // so that the capture handshake knows which requests the channel side can still act on.
  reset_sync u_rst_chan (
    .clk      (adc_clk),
    .rst_in_n (rst_chan_n && rst_core_n && (chan_release || test_mode)),
    .test_mode(test_mode),
    .rst_out_n(rst_chan_sync_n)
  );

  reset_sync u_rst_chan_core (
    .clk      (core_clk),
    .rst_in_n (rst_chan_n && rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(rst_chan_core_n)
  );

  // GATES INTO THE CHANNEL DOMAIN
  sync_bit u_sync_read_gate (
    .clk  (adc_clk),
    .rst_n(rst_chan_sync_n),
    .d    (capture_request),
    .q    (read_gate_chan)
  );

  sync_bit u_sync_write_gate (
    .clk  (adc_clk),
    .rst_n(rst_chan_sync_n),
    .d    (write_gate),
    .q    (write_gate_chan)
  );

  // CHANNEL STATUS INTO THE CORE DOMAIN
  sync_bit u_sync_capture_on (
    .clk  (core_clk),
    .rst_n(rst_chan_core_n),
    .d    (capture_on),
    .q    (capture_on_core)
  );

  sync_bit u_sync_sample_overflow (
    .clk  (core_clk),
    .rst_n(rst_chan_core_n),
    .d    (sample_overflow),
    .q    (sample_overflow_core)
  );

  sync_bit u_sync_laser_finished (
    .clk  (core_clk),
    .rst_n(rst_chan_core_n),
    .d    (laser_finished),
    .q    (laser_finished_core)
  );

  sync_bit u_sync_laser_underrun (
    .clk  (core_clk),
    .rst_n(rst_chan_core_n),
    .d    (laser_underrun),
    .q    (laser_underrun_core)
  );

  // A channel reset clears this flag through the shared reset, and it is set again only
  // between writes, so a write sees every channel reset that falls inside it.
  always_ff @(posedge core_clk or negedge rst_chan_core_n) begin
    if (!rst_chan_core_n) begin
      chan_alive <= 1'b0;
    end else if (!write_active) begin
      chan_alive <= 1'b1;
    end
  end

  // CHANNEL DOMAIN
  adc_capture u_adc_capture (
    .clk            (adc_clk),
    .rst_n          (rst_chan_sync_n),
    .scan_en        (scan_en),
    .adc_data       (adc_data),
    .read_gate_sync (read_gate_chan),
    .capture_on     (capture_on),
    .sample_valid   (sample_wr_valid),
    .sample_data    (sample_wr_data),
    .sample_full    (sample_wr_full),
    .sample_overflow(sample_overflow),
    .adc_cycles     (adc_cycles)
  );

  async_fifo #(
    .WIDTH     (8),
    .DEPTH_LOG2(3)
  ) u_sample_fifo (
    .wr_clk  (adc_clk),
    .wr_rst_n(rst_chan_sync_n),
    .scan_en (scan_en),
    .wr_valid(sample_wr_valid),
    .wr_data (sample_wr_data),
    .wr_full (sample_wr_full),
    .wr_empty(),
    .rd_clk  (core_clk),
    .rd_rst_n(rst_chan_core_n),
    .rd_valid(sample_rd_valid),
    .rd_data (sample_rd_data),
    .rd_pop  (sample_pop),
    .rd_level()
  );

  async_fifo #(
    .WIDTH     (12),
    .DEPTH_LOG2(3)
  ) u_laser_fifo (
    .wr_clk  (core_clk),
    .wr_rst_n(rst_chan_core_n),
    .scan_en (scan_en),
    .wr_valid(laser_wr_valid),
    .wr_data (laser_wr_data),
    .wr_full (laser_wr_full),
    .wr_empty(laser_fifo_empty),
    .rd_clk  (adc_clk),
    .rd_rst_n(rst_chan_sync_n),
    .rd_valid(laser_rd_valid),
    .rd_data (laser_rd_data),
    .rd_pop  (laser_pop),
    .rd_level(laser_level_count)
  );

  laser_out u_laser_out (
    .clk            (adc_clk),
    .rst_n          (rst_chan_sync_n),
    .write_gate_sync(write_gate_chan),
    .fifo_valid     (laser_rd_valid),
    .fifo_data      (laser_rd_data),
    .fifo_pop       (laser_pop),
    .fifo_level     (laser_level_count),
    .finished       (laser_finished),
    .underrun       (laser_underrun),
    .laser_gate     (laser_gate),
    .laser_lead     (laser_lead),
    .laser_trail    (laser_trail),
    .laser_level    (laser_level)
  );

  // HOST DOMAIN AND LINK FIFOS
  host_link u_host_link (
    .clk           (host_clk),
    .rst_n         (rst_host_sync_n),
    .scan_en       (scan_en),
    .core_in_reset (!rst_core_at_host_n),
    .rx_data       (host_rx_data),
    .rx_valid      (host_rx_valid),
    .rx_ready      (host_rx_ready),
    .tx_data       (host_tx_data),
    .tx_valid      (host_tx_valid),
    .tx_ready      (host_tx_ready),
    .rxf_wr_valid  (rxf_wr_valid),
    .rxf_wr_data   (rxf_wr_data),
    .rxf_free_words(rxf_free_words),
    .rxf_blocked   (rxf_blocked),
    .txf_item_valid(txf_item_valid),
    .txf_item_end  (txf_item_end),
    .txf_item_data (txf_item_data),
    .txf_item_ready(txf_item_ready),
    .req_valid     (host_req_valid),
    .req_write     (host_req_write),
    .req_addr      (host_req_addr),
    .req_wdata     (host_req_wdata),
    .req_done      (host_req_done),
    .req_rdata     (host_req_rdata)
  );

  rx_fifo u_rx_fifo (
    .host_clk          (host_clk),
    .core_clk          (core_clk),
    .host_rst_n        (rst_link_host_n),
    .core_rst_n        (rst_link_core_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .wr_valid          (rxf_wr_valid),
    .wr_data           (rxf_wr_data),
    .free_words        (rxf_free_words),
    .blocked           (rxf_blocked),
    .rd_valid          (rx_valid),
    .rd_data           (rx_data),
    .rd_ready          (rx_ready),
    .flush             (rx_flush || mbist_fifo_reset),
    .block             (mbist_active),
    .empty             (rx_empty),
    .reset_seen        (rx_reset_seen),
    .clear_reset_seen  (!write_active),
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

  tx_fifo u_tx_fifo (
    .host_clk          (host_clk),
    .core_clk          (core_clk),
    .host_rst_n        (rst_link_host_n),
    .core_rst_n        (rst_link_core_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .wr_valid          (tx_word_valid),
    .wr_data           (tx_word_data),
    .end_valid         (tx_end_valid),
    .end_bits          (tx_end_bits),
    .overflow_pulse    (tx_overflow_pulse),
    .block             (mbist_active),
    .empty             (tx_empty),
    .item_valid        (txf_item_valid),
    .item_end          (txf_item_end),
    .item_data         (txf_item_data),
    .item_ready        (txf_item_ready),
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

  reg_bridge u_reg_bridge (
    .host_clk      (host_clk),
    .core_clk      (core_clk),
    .scan_en       (scan_en),
    .host_rst_n    (rst_link_host_n),
    .core_rst_n    (rst_link_core_n),
    .host_req_valid(host_req_valid),
    .host_req_write(host_req_write),
    .host_req_addr (host_req_addr),
    .host_req_wdata(host_req_wdata),
    .host_req_done (host_req_done),
    .host_req_rdata(host_req_rdata),
    .core_req      (core_req),
    .core_write    (core_req_write),
    .core_addr     (core_req_addr),
    .core_wdata    (core_req_wdata),
    .core_ack      (core_ack),
    .core_rdata    (core_rdata)
  );

  // CORE DOMAIN
  reg_file #(
    .EQ_TAPS(EQ_TAPS)
  ) u_reg_file (
    .clk                 (core_clk),
    .rst_n               (rst_core_sync_n),
    .scan_en             (scan_en),
    .req                 (core_req),
    .req_write           (core_req_write),
    .req_addr            (core_req_addr),
    .req_wdata           (core_req_wdata),
    .ack                 (core_ack),
    .rdata               (core_rdata),
    .read_gate           (read_gate),
    .read_gate_next      (read_gate_next),
    .write_gate          (write_gate),
    .adapt_enable        (adapt_enable),
    .write_words         (write_words),
    .zone                (zone),
    .loop_config         (loop_config),
    .read_active         (read_active),
    .read_done_pulse     (read_done_pulse),
    .sample_count        (sample_count),
    .adc_cycles          (adc_cycles),
    .timing_integrator   (timing_integrator),
    .gain                (gain),
    .offset              (offset),
    .tx_overflow_pulse   (tx_overflow_pulse),
    .sample_overflow     (sample_overflow_core),
    .write_active        (write_active),
    .write_done_pulse    (write_done_pulse),
    .write_underrun_pulse(write_underrun_pulse),
    .write_reset_pulse   (write_reset_pulse),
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
    .mbist_done          (mbist_done),
    .mbist_refused       (mbist_refused),
    .mbist_pass          (mbist_pass),
    .mbist_fail          (mbist_fail),
    .mbist_fail_addr     (mbist_fail_addr),
    .mbist_fail_valid    (mbist_fail_valid)
  );

  // memories 0 to 3 go to the band control, 4 to 7 to the write path
  assign mem_ack = coef_mem_ack || table_mem_ack;
  assign mem_refused = mem_sel[2] ? table_mem_refused : coef_mem_refused;
  assign mem_rdata = mem_sel[2] ? table_mem_rdata : coef_mem_rdata;

  read_path #(
    .EQ_TAPS(EQ_TAPS)
  ) u_read_path (
    .clk              (core_clk),
    .rst_n            (rst_core_sync_n),
    .chan_rst_n       (rst_chan_core_n),
    .scan_en          (scan_en),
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
    .chan_release     (chan_release),
    .capture_on       (capture_on_core),
    .sample_valid     (sample_rd_valid),
    .sample_data      (sample_rd_data),
    .sample_pop       (sample_pop),
    .word_valid       (tx_word_valid),
    .word_data        (tx_word_data),
    .end_valid        (tx_end_valid),
    .end_bits         (tx_end_bits)
  );

  band_control #(
    .EQ_TAPS(EQ_TAPS)
  ) u_band_control (
    .clk               (core_clk),
    .rst_n             (rst_core_sync_n),
    .scan_en           (scan_en),
    .band_load         (band_load),
    .band_store        (band_store),
    .band              (band),
    .read_busy         (read_gate || read_active),
    .mbist_active      (mbist_active),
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
    .mem_ack           (coef_mem_ack),
    .mem_refused       (coef_mem_refused),
    .mem_rdata         (coef_mem_rdata),
    .tap_write         (tap_write),
    .tap_index         (tap_index),
    .tap_wdata         (tap_wdata),
    .tap_rdata         (tap_rdata),
    .coef_read         (coef_read),
    .coef_write        (coef_write),
    .coef_addr         (coef_addr),
    .coef_wdata        (coef_wdata),
    .coef_rdata        (coef_rdata)
  );

  write_path u_write_path (
    .clk                 (core_clk),
    .rst_n               (rst_core_sync_n),
    .scan_en             (scan_en),
    .write_gate          (write_gate),
    .write_words         (write_words),
    .zone                (zone),
    .mbist_active        (mbist_active),
    .rx_valid            (rx_valid),
    .rx_data             (rx_data),
    .rx_ready            (rx_ready),
    .rx_flush            (rx_flush),
    .rx_reset_seen       (rx_reset_seen),
    .laser_wr_valid      (laser_wr_valid),
    .laser_wr_data       (laser_wr_data),
    .laser_wr_full       (laser_wr_full),
    .laser_fifo_empty    (laser_fifo_empty),
    .chan_finished       (laser_finished_core),
    .chan_underrun       (laser_underrun_core),
    .chan_reset_seen     (!chan_alive),
    .write_active        (write_active),
    .write_done_pulse    (write_done_pulse),
    .write_underrun_pulse(write_underrun_pulse),
    .write_reset_pulse   (write_reset_pulse),
    .table_read          (table_read),
    .table_write         (table_write),
    .table_addr          (table_addr),
    .table_wdata         (table_wdata),
    .table_rdata         (table_rdata),
    .mem_req             (mem_req && mem_sel[2]),
    .mem_write           (mem_write),
    .mem_table           (mem_sel[1:0]),
    .mem_addr            (mem_addr),
    .mem_wdata           (mem_wdata),
    .mem_ack             (table_mem_ack),
    .mem_refused         (table_mem_refused),
    .mem_rdata           (table_mem_rdata)
  );

  // SINGLE-PORT SRAMS
  sram_1p u_coef_ram [3:0] (
    .clk       (core_clk),
    .rst_n     (rst_core_sync_n),
    .scan_en   (scan_en),
    .read      (coef_read),
    .write     (coef_write),
    .addr      (coef_addr),
    .wdata     (coef_wdata),
    .rdata     (coef_rdata_bus),
    .bist_en   (bist_en[3:0]),
    .bist_read (bist_read),
    .bist_write(bist_write),
    .bist_addr (bist_addr),
    .bist_wdata(bist_wdata)
  );

  sram_1p u_pulse_ram [2:0] (
    .clk       (core_clk),
    .rst_n     (rst_core_sync_n),
    .scan_en   (scan_en),
    .read      (table_read),
    .write     (table_write),
    .addr      (table_addr),
    .wdata     (table_wdata),
    .rdata     (table_rdata_bus),
    .bist_en   (bist_en[6:4]),
    .bist_read (bist_read),
    .bist_write(bist_write),
    .bist_addr (bist_addr),
    .bist_wdata(bist_wdata)
  );

  // MBIST compares behind the read registers of the wrappers
  for (genvar ram = 0; ram < 4; ram++) begin : g_coef_rdata
    assign coef_rdata[ram] = coef_rdata_bus[32*ram +: 32];
    assign bist_rdata[ram] = coef_rdata_bus[32*ram +: 32];
  end

  for (genvar ram = 0; ram < 3; ram++) begin : g_table_rdata
    assign table_rdata[ram] = table_rdata_bus[32*ram +: 32];
    assign bist_rdata[4+ram] = table_rdata_bus[32*ram +: 32];
  end

  // MBIST
  mbist u_mbist (
    .clk              (core_clk),
    .rst_n            (rst_core_sync_n),
    .scan_en          (scan_en),
    .start            (mbist_start),
    .read_gate        (read_gate),
    .write_gate       (write_gate),
    .read_active      (read_active),
    .write_active     (write_active),
    .rx_empty         (rx_empty),
    .tx_empty         (tx_empty),
    .active           (mbist_active),
    .busy             (mbist_busy),
    .done             (mbist_done),
    .refused          (mbist_refused),
    .pass             (mbist_pass),
    .fail             (mbist_fail),
    .fail_addr        (mbist_fail_addr),
    .fail_valid       (mbist_fail_valid),
    .fifo_reset       (mbist_fifo_reset),
    .bist_en          (bist_en),
    .bist_read        (bist_read),
    .bist_write       (bist_write),
    .bist_addr        (bist_addr),
    .bist_wdata       (bist_wdata),
    .fifo_clock_select(fifo_clock_select),
    .bist_rdata       (bist_rdata)
  );

endmodule
