`timescale 1ns/1ps

module write_path_tb;

  localparam real CORE_HALF = 3.65;
  localparam real ADC_HALF = 5.0;
  localparam int MAX_WORDS = 512;
  localparam int MAX_BITS = MAX_WORDS * 32;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic adc_clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst_chan_n = 1'b0;

  always #(CORE_HALF) core_clk = !core_clk;

  initial begin
    #1.3;
    forever #(ADC_HALF) adc_clk = !adc_clk;
  end

  // CONTROL
  logic        write_gate = 1'b0;
  logic [15:0] write_words = '0;
  logic [1:0]  zone = '0;
  logic        rx_valid;
  logic [31:0] rx_data;
  logic        rx_ready;
  logic        rx_flush;
  logic        laser_wr_valid;
  logic [11:0] laser_wr_data;
  logic        laser_wr_full;
  logic        laser_fifo_empty;
  logic        laser_rd_valid;
  logic [11:0] laser_rd_data;
  logic        laser_pop;
  logic [3:0]  laser_count;
  logic        write_gate_chan;
  logic        finished;
  logic        underrun;
  logic        finished_core;
  logic        underrun_core;
  logic        write_active;
  logic        write_done_pulse;
  logic        write_underrun_pulse;
  logic        write_reset_pulse;
  logic [2:0]  table_read;
  logic [2:0]  table_write;
  logic [7:0]  table_addr;
  logic [31:0] table_wdata;
  logic [95:0] table_rdata_bus;
  logic [31:0] table_rdata [3];
  logic        mem_req = 1'b0;
  logic        mem_write = 1'b0;
  logic [1:0]  mem_table = '0;
  logic [7:0]  mem_addr = '0;
  logic [31:0] mem_wdata = '0;
  logic        mem_ack;
  logic        mem_refused;
  logic [31:0] mem_rdata;
  logic        laser_gate;
  logic [3:0]  laser_lead;
  logic [3:0]  laser_trail;
  logic [1:0]  laser_level;

  // DEVICE
  write_path u_write_path (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .write_gate          (write_gate),
    .write_words         (write_words),
    .zone                (zone),
    .mbist_active        (1'b0),
    .rx_valid            (rx_valid),
    .rx_data             (rx_data),
    .rx_ready            (rx_ready),
    .rx_flush            (rx_flush),
    .rx_reset_seen       (1'b0),
    .laser_wr_valid      (laser_wr_valid),
    .laser_wr_data       (laser_wr_data),
    .laser_wr_full       (laser_wr_full),
    .laser_fifo_empty    (laser_fifo_empty),
    .chan_finished       (finished_core),
    .chan_underrun       (underrun_core),
    .chan_reset_seen     (1'b0),
    .write_active        (write_active),
    .write_done_pulse    (write_done_pulse),
    .write_underrun_pulse(write_underrun_pulse),
    .write_reset_pulse   (write_reset_pulse),
    .table_read          (table_read),
    .table_write         (table_write),
    .table_addr          (table_addr),
    .table_wdata         (table_wdata),
    .table_rdata         (table_rdata),
    .mem_req             (mem_req),
    .mem_write           (mem_write),
    .mem_table           (mem_table),
    .mem_addr            (mem_addr),
    .mem_wdata           (mem_wdata),
    .mem_ack             (mem_ack),
    .mem_refused         (mem_refused),
    .mem_rdata           (mem_rdata)
  );

  sram_1p u_pulse_ram [2:0] (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .read      (table_read),
    .write     (table_write),
    .addr      (table_addr),
    .wdata     (table_wdata),
    .rdata     (table_rdata_bus),
    .bist_en   (3'b000),
    .bist_read (1'b0),
    .bist_write(1'b0),
    .bist_addr (8'd0),
    .bist_wdata(32'd0)
  );

  for (genvar ram = 0; ram < 3; ram++) begin : g_rdata
    assign table_rdata[ram] = table_rdata_bus[32*ram +: 32];
  end

  async_fifo #(
    .WIDTH     (12),
    .DEPTH_LOG2(3)
  ) u_laser_fifo (
    .wr_clk  (core_clk),
    .wr_rst_n(rst_n && rst_chan_n),
    .scan_en (1'b0),
    .wr_valid(laser_wr_valid),
    .wr_data (laser_wr_data),
    .wr_full (laser_wr_full),
    .wr_empty(laser_fifo_empty),
    .rd_clk  (adc_clk),
    .rd_rst_n(rst_n && rst_chan_n),
    .rd_valid(laser_rd_valid),
    .rd_data (laser_rd_data),
    .rd_pop  (laser_pop),
    .rd_level(laser_count)
  );

  sync_bit u_gate_sync (
    .clk  (adc_clk),
    .rst_n(rst_n && rst_chan_n),
    .d    (write_gate),
    .q    (write_gate_chan)
  );

  laser_out u_laser_out (
    .clk            (adc_clk),
    .rst_n          (rst_n && rst_chan_n),
    .write_gate_sync(write_gate_chan),
    .fifo_valid     (laser_rd_valid),
    .fifo_data      (laser_rd_data),
    .fifo_pop       (laser_pop),
    .fifo_level     (laser_count),
    .finished       (finished),
    .underrun       (underrun),
    .laser_gate     (laser_gate),
    .laser_lead     (laser_lead),
    .laser_trail    (laser_trail),
    .laser_level    (laser_level)
  );

  sync_bit u_finished_sync (
    .clk  (core_clk),
    .rst_n(rst_n && rst_chan_n),
    .d    (finished),
    .q    (finished_core)
  );

  sync_bit u_underrun_sync (
    .clk  (core_clk),
    .rst_n(rst_n && rst_chan_n),
    .d    (underrun),
    .q    (underrun_core)
  );

  // VECTORS
  string       case_name;
  string       case_dir;
  logic [31:0] bits_file [MAX_WORDS];
  logic [31:0] tables_file [768];
  logic [11:0] laser_file [MAX_BITS];
  logic [31:0] info_file [2];
  int          record_words;
  int          record_bits;
  int          errors = 0;

  // RECEIVE FIFO MODEL, one word every second cycle like the SRAM FIFO
  int   rx_index = 0;
  int   rx_available = 0;
  logic rx_phase = 1'b0;

  assign rx_valid = rx_phase && rx_index < rx_available && !rx_flush;
  assign rx_data = bits_file[rx_index];

  always @(posedge core_clk) begin
    rx_phase <= !rx_phase;
    if (rx_flush) begin
      rx_index <= rx_available;
    end else if (rx_valid && rx_ready) begin
      rx_index <= rx_index + 1;
    end
  end

  // LASER MONITOR
  logic [10:0] pins;
  int          seen = 0;
  int          idle_after = 0;
  logic        streaming = 1'b0;
  realtime     gate_rise;

  assign pins = {laser_level, laser_trail, laser_lead, laser_gate};

  always @(negedge adc_clk) begin
    if (!streaming && seen == 0 && pins != 11'd0) begin
      streaming = 1'b1;
      if ($realtime - gate_rise > 2000.0) begin
        $display("ERROR first laser word %0.1f ns after write_gate", $realtime - gate_rise);
        errors = errors + 1;
      end
    end
    if (streaming) begin
      if (seen < record_bits && pins == laser_file[seen][10:0]) begin
        seen = seen + 1;
      end else begin
        streaming = 1'b0;
        idle_after = 0;
      end
    end else if (seen != 0) begin
      if (pins != 11'd0) begin
        $display("ERROR laser word %03x after the stream stopped at %0d", pins, seen);
        errors = errors + 1;
      end
      idle_after = idle_after + 1;
    end
  end

  // STATUS MONITOR
  int done_count = 0;
  int underrun_count = 0;
  int reset_count = 0;

  always @(posedge core_clk) begin
    done_count <= done_count + int'(write_done_pulse);
    underrun_count <= underrun_count + int'(write_underrun_pulse);
    reset_count <= reset_count + int'(write_reset_pulse);
  end

  // TASKS
  task automatic memory_access(input logic write, input logic [1:0] table_index, input logic [7:0] address,
                               input logic [31:0] data, output logic refused, output logic [31:0] read_data);
    @(posedge core_clk);
    #0.5;
    mem_req = 1'b1;
    mem_write = write;
    mem_table = table_index;
    mem_addr = address;
    mem_wdata = data;
    @(posedge core_clk);
    #0.5;
    mem_req = 1'b0;
    while (!mem_ack) begin
      @(posedge core_clk);
      #0.5;
    end
    refused = mem_refused;
    read_data = mem_rdata;
  endtask

  task automatic load_tables();
    logic        refused;
    logic [31:0] read_data;
    for (int index = 0; index < 768; index++) begin
      memory_access(1'b1, 2'(index / 256), 8'(index % 256), tables_file[index], refused, read_data);
      if (refused) begin
        $display("ERROR table write %0d refused", index);
        errors = errors + 1;
      end
    end
    for (int index = 0; index < 768; index += 97) begin
      memory_access(1'b0, 2'(index / 256), 8'(index % 256), 32'd0, refused, read_data);
      if (refused || read_data != tables_file[index]) begin
        $display("ERROR table read %0d: %08x, expected %08x", index, read_data, tables_file[index]);
        errors = errors + 1;
      end
    end
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
    #0.5;
  endtask

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      $display("ERROR %s", message);
      errors = errors + 1;
    end
  endtask

  // SEQUENCE
  initial begin
    logic        refused;
    logic [31:0] read_data;
    int          abort_at;
    int          timeout;

    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "basic";
    end
    if (!$value$plusargs("dir=%s", case_dir)) begin
      case_dir = "tests/cases";
    end
    $readmemh({case_dir, "/write_", case_name, ".bits.hex"}, bits_file);
    $readmemh({case_dir, "/write_", case_name, ".tables.hex"}, tables_file);
    $readmemh({case_dir, "/write_", case_name, ".laser.hex"}, laser_file);
    $readmemh({case_dir, "/write_", case_name, ".info.hex"}, info_file);
    record_words = int'(info_file[0]);
    record_bits = record_words * 32;
    zone = info_file[1][1:0];
    write_words = info_file[0][15:0];
    check(laser_file[0][0] == 1'b1, "record must start with a mark");

    rx_available = (case_name == "underrun") ? record_words * 5 / 8 : record_words;

    #40;
    rst_n = 1'b1;
    rst_chan_n = 1'b1;
    wait_core(4);
    load_tables();

    wait_core(4);
    write_gate = 1'b1;
    gate_rise = $realtime;

    if (case_name == "abort") begin
      // stop inside a mark of several bits, about half way
      abort_at = record_bits / 2;
      while (!(laser_file[abort_at][0] && laser_file[abort_at+1][0] && laser_file[abort_at+2][0]
               && laser_file[abort_at+3][0] && laser_file[abort_at+4][0])) begin
        abort_at = abort_at + 1;
      end
      wait (seen == abort_at);
      @(posedge core_clk);
      #0.5;
      write_gate = 1'b0;
      repeat (5) @(negedge adc_clk);
      check(!streaming && seen > abort_at && seen <= abort_at + 4, $sformatf("abort: stream stopped at %0d, gate fell at %0d", seen, abort_at));
      check(laser_file[seen][0] == 1'b1, "abort: the idle word must cut a mark");
    end else begin
      wait_core(200);
      memory_access(1'b0, 2'd1, 8'd3, 32'd0, refused, read_data);
      check(refused && read_data == 32'd0, "table read during a write must be refused and return 0");
    end

    timeout = 0;
    while ((write_active || timeout < 10) && timeout < record_bits * 4) begin
      wait_core(1);
      timeout = timeout + 1;
    end
    check(!write_active, "write_active still set");
    check(rx_flush || !write_gate, "rx_flush must hold until write_gate is low");
    wait_core(20);
    check(idle_after > 10, "laser idle after the write");

    if (case_name == "underrun") begin
      check(seen >= rx_available * 32 - 10 && seen < record_bits, $sformatf("underrun: %0d words matched of %0d sent", seen, rx_available * 32));
      check(done_count == 0 && underrun_count == 1 && reset_count == 0, "underrun: expected write_underrun only");
    end else if (case_name == "abort") begin
      check(done_count == 0 && underrun_count == 0 && reset_count == 0, "abort: expected no status");
    end else begin
      check(seen == record_bits, $sformatf("%0d of %0d words matched", seen, record_bits));
      check(done_count == 1 && underrun_count == 0 && reset_count == 0, "expected write_done only");
    end

    write_gate = 1'b0;
    wait_core(4);
    check(!rx_flush, "rx_flush released with write_gate low");

    memory_access(1'b0, 2'd2, 8'd5, 32'd0, refused, read_data);
    check(!refused && read_data == tables_file[512+5], "table read after the write");

    if (errors == 0) begin
      $display("PASS write_path %s: %0d laser words", case_name, seen);
    end else begin
      $display("FAIL write_path %s: %0d errors", case_name, errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL write_path %s: timeout", case_name);
    $finish;
  end

endmodule
