`timescale 1ns/1ps

module core_status_tb;

  // REGISTERS
  localparam logic [7:0] RX_FREE      = 8'h02;
  localparam logic [7:0] CHIP_ID      = 8'h10;
  localparam logic [7:0] CONTROL      = 8'h11;
  localparam logic [7:0] STATUS       = 8'h12;
  localparam logic [7:0] WRITE_WORDS  = 8'h13;
  localparam logic [7:0] ZONE         = 8'h14;
  localparam logic [7:0] MEM_ADDR     = 8'h17;
  localparam logic [7:0] MEM_DATA     = 8'h18;
  localparam logic [7:0] LOOP_CONFIG  = 8'h19;
  localparam logic [7:0] SAMPLE_COUNT = 8'h1A;
  localparam logic [7:0] ADC_CYCLES   = 8'h1B;

  // STATUS BITS
  localparam int READ_ACTIVE     = 0;
  localparam int READ_DONE       = 1;
  localparam int WRITE_ACTIVE    = 2;
  localparam int WRITE_DONE      = 3;
  localparam int WRITE_UNDERRUN  = 4;
  localparam int WRITE_RESET     = 5;
  localparam int SAMPLE_OVERFLOW = 7;

  localparam logic [31:0] WRITE_END_FLAGS = 32'h38;
  localparam int          MAX_SAMPLES     = 1 << 16;
  localparam logic [31:0] LOOP_DEFAULT    = 32'h9B4;

  // PINS
  logic       core_clk = 1'b0;
  logic       adc_clk = 1'b0;
  logic       host_clk = 1'b0;
  logic       rst_core_n = 1'b0;
  logic       rst_chan_n = 1'b0;
  logic       rst_host_n = 1'b0;
  logic [7:0] adc_data = '0;
  logic [7:0] host_rx_data = '0;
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

  // SETTINGS
  string case_name = "none";
  real   adc_period = 10.0;
  string record_folder = "build/core_status/records";
  string workload_file = "tests/cases/read_workload.adc.hex";
  int    write_count = 300;
  int    loop_sweep = 0;                   // 1: proportional 2 to 6, integral 8 to 14
                                           // 2: proportional 1 to 3, integral 0 to 6
  int    errors = 0;

  initial begin
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("records=%s", record_folder));
    void'($value$plusargs("workload=%s", workload_file));
    void'($value$plusargs("writes=%d", write_count));
    void'($value$plusargs("loop_sweep=%d", loop_sweep));
    if (!$value$plusargs("adc_ns=%f", adc_period)) begin
      adc_period = 10.0;
    end
  end

  // CLOCKS
  initial begin
    real core_phase;
    if (!$value$plusargs("core_phase_ns=%f", core_phase)) begin
      core_phase = 0.0;
    end
    #(core_phase);
    forever #3.65 core_clk = !core_clk;
  end

  initial begin
    #1.3;
    forever #(adc_period / 2.0) adc_clk = !adc_clk;
  end

  initial begin
    #2.9;
    forever #10.0 host_clk = !host_clk;
  end

  rdc_chip u_chip (
    .core_clk     (core_clk),
    .adc_clk      (adc_clk),
    .host_clk     (host_clk),
    .rst_core_n   (rst_core_n),
    .rst_chan_n   (rst_chan_n),
    .rst_host_n   (rst_host_n),
    .adc_data     (adc_data),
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

  // OUTCOME
  function automatic void error(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR [%0.1f ns] %s: %s", $realtime, case_name, message);
    end
  endfunction

  function automatic void finish_case();
    if (errors == 0) begin
      $display("PASS %s adc_clk %0.1f ns", case_name, adc_period);
    end else begin
      $display("FAIL %s adc_clk %0.1f ns: %0d errors", case_name, adc_period, errors);
    end
    $finish;
  endfunction

  task automatic give_up(string message);
    error(message);
    finish_case();
  endtask

  // ADC PLAYER
  logic [7:0] samples [MAX_SAMPLES];
  int         sample_total = 0;
  int         sample_index = 0;
  bit         playing = 1'b0;
  bit         looping = 1'b0;

  initial begin
    forever begin
      @(posedge adc_clk);
      #2.0;
      if (playing && sample_index < sample_total) begin
        adc_data = samples[sample_index];
        sample_index++;
        if (sample_index == sample_total && looping) begin
          sample_index = 0;
        end
      end else begin
        adc_data = 8'h00;
        playing = 1'b0;
      end
    end
  end

  task automatic load_samples(string path);
    logic [8:0] raw [MAX_SAMPLES];
    int         handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      give_up($sformatf("no sample file %s", path));
    end
    $fclose(handle);
    for (int index = 0; index < MAX_SAMPLES; index++) begin
      raw[index] = 9'h100;
    end
    $readmemh(path, raw);
    sample_total = 0;
    while (sample_total < MAX_SAMPLES && !raw[sample_total][8]) begin
      samples[sample_total] = raw[sample_total][7:0];
      sample_total++;
    end
    if (sample_total == 0) begin
      give_up($sformatf("sample file %s is empty", path));
    end
  endtask

  task automatic play(bit repeat_record);
    sample_index = 0;
    looping = repeat_record;
    playing = 1'b1;
  endtask

  // HOST TRANSMIT SIDE
  // Sample the chip's outputs at the falling edge, where they are settled for the next rising edge.
  logic        tx_valid_seen = 1'b0;
  logic [7:0]  tx_data_seen = '0;
  logic [7:0]  tx_header = '0;
  logic [7:0]  tx_body [5];
  int          tx_needed = 0;
  int          tx_taken = 0;
  logic [7:0]  answer_address [$];
  logic [31:0] answer_value [$];
  int          word_packets = 0;
  int          end_packets = 0;
  int          words_at_end [$];          // word packets seen before each read end packet

  always @(negedge host_clk) begin
    tx_valid_seen <= host_tx_valid;
    tx_data_seen <= host_tx_data;
  end

  always @(posedge host_clk) begin
    if (tx_valid_seen && host_tx_ready) begin
      if (tx_needed == 0) begin
        tx_header = tx_data_seen;
        tx_taken = 0;
        case (tx_data_seen)
          8'h91: tx_needed = 5;
          8'hA0: tx_needed = 4;
          8'hA1: tx_needed = 1;
          default: error($sformatf("unknown header %02x on host_tx", tx_data_seen));
        endcase
      end else begin
        tx_body[tx_taken] = tx_data_seen;
        tx_taken++;
        tx_needed--;
        if (tx_needed == 0) begin
          case (tx_header)
            8'h91: begin
              answer_address.push_back(tx_body[0]);
              answer_value.push_back({tx_body[4], tx_body[3], tx_body[2], tx_body[1]});
            end
            8'hA0: word_packets++;
            default: begin
              end_packets++;
              words_at_end.push_back(word_packets);
              if (tx_body[0] > 8'd32) begin
                error($sformatf("read end packet with %0d bits in its last word", tx_body[0]));
              end
            end
          endcase
        end
      end
    end
  end

  // HOST RECEIVE SIDE
  // A byte that follows a taken byte at once goes out in the next cycle, so packets move one byte a cycle.
  realtime last_taken = -1.0;

  task automatic send_byte(input logic [7:0] value);
    logic taken;
    if ($realtime != last_taken) begin
      @(posedge host_clk);
      #1.0;
    end
    host_rx_data = value;
    host_rx_valid = 1'b1;
    taken = 1'b0;
    while (!taken) begin
      @(negedge host_clk);
      taken = host_rx_ready;
      @(posedge host_clk);
      #1.0;
    end
    host_rx_valid = 1'b0;
    last_taken = $realtime;
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] value);
    send_byte(8'h10);
    send_byte(address);
    for (int index = 0; index < 4; index++) begin
      send_byte(value[8*index +: 8]);
    end
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] value);
    int waited;
    send_byte(8'h11);
    send_byte(address);
    waited = 0;
    while (answer_address.size() == 0 && waited < 400) begin
      @(posedge host_clk);
      waited++;
    end
    if (answer_address.size() == 0) begin
      give_up($sformatf("no read data packet for register %02x", address));
    end
    if (answer_address[0] != address) begin
      error($sformatf("read data packet for register %02x, expected %02x", answer_address[0], address));
    end
    value = answer_value[0];
    void'(answer_address.pop_front());
    void'(answer_value.pop_front());
  endtask

  task automatic channel_words(input int count, input logic [31:0] pattern);
    send_byte(8'h20);
    send_byte(8'(4 * count));
    for (int word = 0; word < count; word++) begin
      for (int index = 0; index < 4; index++) begin
        send_byte(pattern[8*index +: 8]);
      end
    end
  endtask

  // Wait for host_rx_ready to fall after a register packet and rise again, as seen at the falling edge.
  task automatic wait_rx_ready();
    int waited;
    waited = 0;
    do begin
      @(negedge host_clk);
      waited++;
    end while (host_rx_ready && waited < 3);
    while (!host_rx_ready) begin
      @(negedge host_clk);
    end
  endtask

  task automatic host_cycles(input int count);
    repeat (count) @(posedge host_clk);
  endtask

  task automatic adc_cycles(input int count);
    repeat (count) @(posedge adc_clk);
  endtask

  // STATUS HELPERS
  task automatic wait_read_done(input string what, output logic [31:0] status);
    int polls;
    polls = 0;
    do begin
      register_read(STATUS, status);
      polls++;
      if (!status[READ_DONE] && !status[READ_ACTIVE]) begin
        error($sformatf("%s: STATUS %03x while draining, read_active clear before read_done", what, status));
      end
    end while (!status[READ_DONE] && polls < 2000);
    if (!status[READ_DONE]) begin
      give_up($sformatf("%s: read_done never set, STATUS %03x", what, status));
    end
    if (status[READ_ACTIVE]) begin
      error($sformatf("%s: STATUS %03x, read_active still set with read_done", what, status));
    end
  endtask

  // end packets counted since a mark, with a short wait for any still in the transmit FIFO
  task automatic expect_end_packets(input int mark, input int expected, input string what);
    host_cycles(60);
    if (end_packets - mark != expected) begin
      error($sformatf("%s: %0d read end packets, expected %0d", what, end_packets - mark, expected));
    end
  endtask

  // resets held past 3 cycles of the slowest clock
  task automatic power_on();
    #(100.0 + 4.0 * adc_period);
    rst_core_n = 1'b1;
    rst_chan_n = 1'b1;
    rst_host_n = 1'b1;
    host_cycles(10);
  endtask

  // RESTART WHILE DRAINING
  // The first read takes about 1,000 samples, the second 20 us, so that a first read end packet
  // held back behind the second read is seen before the second gate falls.
  task automatic restart_once(input int gap);
    logic [31:0] status;
    logic [31:0] count;
    logic [31:0] cycles;
    int          mark;
    int          polls;
    int          words;
    realtime     rise;
    string       what;
    what = $sformatf("gap %0d", gap);
    mark = end_packets;
    words = word_packets;

    register_write(CONTROL, 32'h1);
    adc_cycles(1000);
    register_write(CONTROL, 32'h0);
    if (gap > 0) begin
      wait_rx_ready();
      host_cycles(gap - 1);
    end
    register_write(CONTROL, 32'h1);

    register_read(STATUS, status);
    if (status[READ_DONE] || !status[READ_ACTIVE] || status[SAMPLE_OVERFLOW]) begin
      error($sformatf("%s: STATUS %03x right after read_gate rose again, expected read_active alone", what, status));
    end

    // second read
    polls = 0;
    rise = $realtime;
    while ($realtime - rise < 20000.0) begin
      register_read(STATUS, status);
      polls++;
      if (status[READ_DONE] || !status[READ_ACTIVE] || status[SAMPLE_OVERFLOW]) begin
        error($sformatf("%s: STATUS %03x during the second read (poll %0d)", what, status, polls));
      end
      host_cycles(10);
    end

    if (end_packets - mark != 1) begin
      error($sformatf("%s: %0d read end packets before the second gate fell, expected the first read's one",
                      what, end_packets - mark));
    end else if (words_at_end[mark] == words) begin
      error($sformatf("%s: no detected bits before the first read's end packet", what));
    end

    register_write(CONTROL, 32'h0);
    wait_read_done({what, ", second read"}, status);
    if (status[SAMPLE_OVERFLOW]) begin
      error($sformatf("%s: STATUS %03x at read_done of the second read, sample_overflow set", what, status));
    end
    register_read(SAMPLE_COUNT, count);
    register_read(ADC_CYCLES, cycles);
    if (count != cycles || count == 0) begin
      error($sformatf("%s: second read SAMPLE_COUNT %0d, ADC_CYCLES %0d", what, count, cycles));
    end
    expect_end_packets(mark, 2, what);
    $display("NOTE %s: %0d polls during the second read, SAMPLE_COUNT %0d, ADC_CYCLES %0d, %0d word packets so far",
             what, polls, count, cycles, word_packets);
  endtask

  task automatic restart_case();
    int gaps [4] = '{0, 1, 2, 4};
    power_on();
    load_samples(workload_file);
    play(1'b1);
    foreach (gaps[index]) begin
      restart_once(gaps[index]);
      host_cycles(50);
    end
  endtask

  // SHORT READ
  task automatic short_read_case();
    logic [31:0] status;
    logic [31:0] count [2];
    logic [31:0] cycles [2];
    int          mark;
    power_on();
    for (int read = 0; read < 12; read++) begin
      mark = end_packets;
      // step the gate across one adc_clk period over the reads
      @(posedge adc_clk);
      host_cycles(1 + int'($floor(adc_period * read / 12.0 / 20.0)));
      register_write(CONTROL, 32'h1);
      register_write(CONTROL, 32'h0);
      wait_read_done($sformatf("read %0d", read), status);
      register_read(SAMPLE_COUNT, count[0]);
      register_read(ADC_CYCLES, cycles[0]);
      adc_cycles(20);
      register_read(SAMPLE_COUNT, count[1]);
      register_read(ADC_CYCLES, cycles[1]);
      $display("NOTE read %0d: SAMPLE_COUNT %0d then %0d, ADC_CYCLES %0d then %0d",
               read, count[0], count[1], cycles[0], cycles[1]);
      if (count[0] != cycles[0]) begin
        error($sformatf("read %0d: at read_done SAMPLE_COUNT %0d, ADC_CYCLES %0d", read, count[0], cycles[0]));
      end
      if (count[1] != count[0] || cycles[1] != cycles[0]) begin
        error($sformatf("read %0d: counts moved after read_done, SAMPLE_COUNT %0d to %0d, ADC_CYCLES %0d to %0d",
                        read, count[0], count[1], cycles[0], cycles[1]));
      end
      expect_end_packets(mark, 1, $sformatf("read %0d", read));
    end
  endtask

  // CHANNEL RESET DURING A READ
  // The gate falls close to the end of a channel reset, stepped from inside the reset to a few
  // adc_clk cycles after it over the reads. The counts must be final at read_done, and the next
  // read must take only its own samples.
  task automatic read_counts(input string what, output logic [31:0] count, output logic [31:0] cycles);
    logic [31:0] status;
    logic [31:0] later_count;
    logic [31:0] later_cycles;
    wait_read_done(what, status);
    register_read(SAMPLE_COUNT, count);
    register_read(ADC_CYCLES, cycles);
    adc_cycles(30);
    register_read(SAMPLE_COUNT, later_count);
    register_read(ADC_CYCLES, later_cycles);
    if (later_count != count || later_cycles != cycles) begin
      error($sformatf("%s: counts moved after read_done, SAMPLE_COUNT %0d to %0d, ADC_CYCLES %0d to %0d",
                      what, count, later_count, cycles, later_cycles));
    end
  endtask

  task automatic chan_reset_case();
    localparam int READS = 16;
    logic [31:0] count;
    logic [31:0] cycles;
    real         width;
    real         first;
    real         last;
    real         landing;
    real         lead;
    int          mark;
    string       what;
    // held for 3 cycles of the slowest clock, at least 60 ns
    width = (3.0 * adc_period + 5.0 > 60.0) ? 3.0 * adc_period + 5.0 : 60.0;
    first = -width / 2.0;
    last = 5.0 * adc_period + 60.0;
    power_on();
    for (int read = 0; read < READS; read++) begin
      // the register file takes a CONTROL write about 170 ns after its first byte is sent
      landing = first + (last - first) * read / (READS - 1);
      lead = 170.0 - width - landing;
      what = $sformatf("read %0d, CONTROL = 0 about %0.0f ns after the channel reset", read, landing);
      mark = end_packets;
      register_write(CONTROL, 32'h1);
      adc_cycles(40);
      fork
        begin
          if (lead < 0.0) begin
            #(-lead);
          end
          register_write(CONTROL, 32'h0);
        end
        begin
          if (lead > 0.0) begin
            #(lead);
          end
          rst_chan_n = 1'b0;
          #(width);
          rst_chan_n = 1'b1;
        end
      join
      read_counts(what, count, cycles);
      expect_end_packets(mark, 1, what);
      $display("NOTE %s: SAMPLE_COUNT %0d, ADC_CYCLES %0d", what, count, cycles);

      what = $sformatf("read %0d, the next read", read);
      mark = end_packets;
      host_cycles(10);
      register_write(CONTROL, 32'h1);
      adc_cycles(94);
      register_write(CONTROL, 32'h0);
      read_counts(what, count, cycles);
      if (count != cycles || count == 0) begin
        error($sformatf("%s: SAMPLE_COUNT %0d, ADC_CYCLES %0d", what, count, cycles));
      end
      expect_end_packets(mark, 1, what);
      host_cycles(10);
    end
  endtask

  // WRITE END STATUS
  int write_misses = 0;
  int first_miss = -1;

  task automatic zero_tables();
    for (int table_index = 4; table_index <= 6; table_index++) begin
      register_write(MEM_ADDR, 32'(table_index << 8));
      for (int address = 0; address < 64; address++) begin
        register_write(MEM_DATA, 32'h0);
      end
    end
  endtask

  task automatic write_once(input int write, input int words, input int delay);
    logic [31:0] status;
    logic [31:0] free;
    int          polls;
    bit          active_seen;
    string       where;
    register_write(WRITE_WORDS, 32'(words));
    channel_words(words, 32'h3333_3333);
    register_write(CONTROL, 32'h2);
    host_cycles(delay);

    polls = 0;
    active_seen = 1'b0;
    do begin
      register_read(STATUS, status);
      polls++;
      if (status[WRITE_ACTIVE]) begin
        active_seen = 1'b1;
      end
    end while (status[WRITE_ACTIVE] && polls < 400);
    if (status[WRITE_ACTIVE]) begin
      give_up($sformatf("write %0d: write_active never cleared", write));
    end
    if (active_seen) begin
      where = "after write_active was seen";
    end else begin
      where = "before write_active was seen";
    end
    if ((status & WRITE_END_FLAGS) == 0) begin
      write_misses++;
      if (first_miss < 0) begin
        first_miss = write;
      end
      error($sformatf("write %0d (%0d words): STATUS %03x at poll %0d, write_active clear without an end flag, %s",
                      write, words, status, polls, where));
    end else if (status[WRITE_UNDERRUN] || status[WRITE_RESET] || !status[WRITE_DONE]) begin
      error($sformatf("write %0d: STATUS %03x, expected write_done alone", write, status));
    end

    register_write(CONTROL, 32'h0);
    polls = 0;
    do begin
      register_read(RX_FREE, free);
      polls++;
    end while (free != 32'd256 && polls < 100);
    if (free != 32'd256) begin
      give_up($sformatf("write %0d: RX_FREE %0d after write_gate fell", write, free));
    end
  endtask

  task automatic write_case();
    power_on();
    register_write(ZONE, 32'h0);
    zero_tables();
    for (int write = 0; write < write_count; write++) begin
      write_once(write, 1 + write % 3, (write / 3) % 12);
    end
    $display("NOTE %0d writes, %0d without an end flag, first at write %0d", write_count, write_misses, first_miss);
  endtask

  // TIMING LOOP AT A SLOW ADC_CLK
  task automatic record_read(input string path, input logic [31:0] loop_config, input string what);
    logic [31:0] status;
    logic [31:0] count;
    logic [31:0] cycles;
    int          mark;
    load_samples(path);
    register_write(LOOP_CONFIG, loop_config);
    mark = end_packets;
    register_write(CONTROL, 32'h1);
    play(1'b0);
    adc_cycles(sample_total + 8);
    register_write(CONTROL, 32'h0);
    wait_read_done(what, status);
    if (status[SAMPLE_OVERFLOW]) begin
      error($sformatf("%s: STATUS %03x, sample_overflow set", what, status));
    end
    register_read(SAMPLE_COUNT, count);
    register_read(ADC_CYCLES, cycles);
    expect_end_packets(mark, 1, what);
    $display("NOTE %s: loop config %03x, SAMPLE_COUNT %0d, ADC_CYCLES %0d, %0d word packets so far",
             what, loop_config, count, cycles, word_packets);
  endtask

  task automatic loop_case(input int sweep_config);
    string  path;
    int     handle;
    int     record;
    power_on();
    record = 0;
    forever begin
      path = $sformatf("%s/loop_%0d.adc.hex", record_folder, record);
      handle = $fopen(path, "r");
      if (handle == 0) begin
        break;
      end
      $fclose(handle);
      if (sweep_config == 0) begin
        record_read(path, LOOP_DEFAULT, $sformatf("record %0d", record));
      end else begin
        for (int kp = (sweep_config == 2 ? 1 : 2); kp <= (sweep_config == 2 ? 3 : 6); kp++) begin
          for (int ki = (sweep_config == 2 ? 0 : 8); ki <= (sweep_config == 2 ? 6 : 14); ki++) begin
            record_read(path, {LOOP_DEFAULT[31:8], 4'(ki), 4'(kp)},
                        $sformatf("record %0d, Kp %0d Ki %0d", record, kp, ki));
          end
        end
      end
      record++;
    end
    if (record == 0) begin
      give_up($sformatf("no records loop_N.adc.hex in %s", record_folder));
    end
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] id;
    #1;
    case (case_name)
      "restart_drain", "restart_slow": restart_case();
      "short_read": short_read_case();
      "chan_reset_read": chan_reset_case();
      "write_end_status": write_case();
      "loop_slow_adc": loop_case(loop_sweep);
      default: give_up("unknown +case");
    endcase
    register_read(CHIP_ID, id);
    if (id != 32'h52444301) begin
      error($sformatf("ID reads %08x at the end", id));
    end
    finish_case();
  end

  initial begin
    real limit_us;
    if (!$value$plusargs("limit_us=%f", limit_us)) begin
      limit_us = 4000.0;
    end
    #(limit_us * 1000.0);
    give_up($sformatf("timeout after %0.0f us", limit_us));
  end

endmodule
