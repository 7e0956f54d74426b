// Core-domain configuration and status registers.
module reg_file #(
  parameter int EQ_TAPS = 11
) (
  input  logic        clk,               // core_clk
  input  logic        rst_n,             // core reset, synchronized
  input  logic        scan_en,

  // REQUESTS from reg_bridge
  input  logic        req,
  input  logic        req_write,
  input  logic [7:0]  req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic [31:0] rdata,

  // CONTROL
  output logic        read_gate,
  output logic        read_gate_next,    // read_gate after this edge
  output logic        write_gate,
  output logic        adapt_enable,
  output logic [15:0] write_words,
  output logic [1:0]  zone,
  output logic [11:0] loop_config,

  // READ PATH STATUS
  input  logic        read_active,
  input  logic        read_done_pulse,
  input  logic [31:0] sample_count,
  input  logic [31:0] adc_cycles,
  input  logic [31:0] timing_integrator,
  input  logic [15:0] gain,
  input  logic [15:0] offset,
  input  logic        tx_overflow_pulse,
  input  logic        sample_overflow,   // level from the channel domain, synchronized

  // WRITE PATH STATUS
  input  logic        write_active,
  input  logic        write_done_pulse,
  input  logic        write_underrun_pulse,
  input  logic        write_reset_pulse,

  // BANDS AND TAPS
  output logic        band_load,
  output logic        band_store,
  output logic [5:0]  band,
  input  logic        band_busy,
  input  logic        band_refused_pulse,
  output logic        tap_req,
  output logic        tap_req_write,
  output logic [3:0]  tap_req_index,
  output logic [15:0] tap_req_wdata,
  input  logic        tap_ack,
  input  logic        tap_refused,
  input  logic [15:0] tap_req_rdata,

  // MEMORY ACCESS, memories 0 to 3 to band_control, 4 to 6 to write_path
  output logic        mem_req,
  output logic        mem_write,
  output logic [2:0]  mem_sel,
  output logic [7:0]  mem_addr,
  output logic [31:0] mem_wdata,
  input  logic        mem_ack,
  input  logic        mem_refused,
  input  logic [31:0] mem_rdata,

  // MBIST
  output logic        mbist_start,       // one cycle
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic        mbist_refused,
  input  logic        mbist_pass,
  input  logic [10:0] mbist_fail,
  input  logic [7:0]  mbist_fail_addr [11],
  input  logic [10:0] mbist_fail_valid
);

  localparam logic [31:0] CHIP_ID           = 32'h5244_4301;
  localparam logic [11:0] LOOP_CONFIG_RESET = 12'h9B4;

  localparam logic [7:0] ADDR_ID           = 8'h10;
  localparam logic [7:0] ADDR_CONTROL      = 8'h11;
  localparam logic [7:0] ADDR_STATUS       = 8'h12;
  localparam logic [7:0] ADDR_WRITE_WORDS  = 8'h13;
  localparam logic [7:0] ADDR_ZONE         = 8'h14;
  localparam logic [7:0] ADDR_BAND         = 8'h15;
  localparam logic [7:0] ADDR_BAND_CMD     = 8'h16;
  localparam logic [7:0] ADDR_MEM_ADDR     = 8'h17;
  localparam logic [7:0] ADDR_MEM_DATA     = 8'h18;
  localparam logic [7:0] ADDR_LOOP_CONFIG  = 8'h19;
  localparam logic [7:0] ADDR_SAMPLE_COUNT = 8'h1A;
  localparam logic [7:0] ADDR_ADC_CYCLES   = 8'h1B;
  localparam logic [7:0] ADDR_TIMING       = 8'h1C;
  localparam logic [7:0] ADDR_GAIN         = 8'h1D;
  localparam logic [7:0] ADDR_MBIST_CMD    = 8'h30;
  localparam logic [7:0] ADDR_MBIST_STATUS = 8'h31;

  logic        pending;
  logic        is_tap;
  logic        is_mem;
  logic        is_fail;
  logic        mem_none;
  logic        must_wait;
  logic        simple_done;
  logic        mem_done;
  logic        tap_done;
  logic        write_strobe;
  logic        read_gate_rise;
  logic        write_gate_rise;
  logic        mem_accepted;
  logic        band_accepted;
  logic        band_refused_set;
  logic [10:0] mem_pointer;
  logic        read_done;
  logic        write_done;
  logic        write_underrun;
  logic        write_reset;
  logic        write_done_status;
  logic        write_underrun_status;
  logic        write_reset_status;
  logic        tx_overflow;
  logic        band_refused;
  logic        sticky_set;
  logic        sticky_clear;
  logic [31:0] register_rdata;
  logic        control_clk;
  logic        words_clk;
  logic        zone_clk;
  logic        band_clk;
  logic        loop_clk;
  logic        pointer_clk;
  logic        sticky_clk;

  // REQUEST HANDLING
  // The request fields stay stable in reg_bridge until the acknowledge.
  assign is_tap   = (req_addr[7:4] == 4'h2) && ({1'b0, req_addr[3:0]} < 5'(EQ_TAPS));
  assign is_mem   = req_addr == ADDR_MEM_DATA;
  assign is_fail  = (req_addr[7:4] == 4'h4) && (req_addr[3:0] < 4'd11);
  assign mem_none = mem_pointer[10:8] == 3'd7;

  // writes and memory or tap accesses wait for a running band load or store
  assign must_wait   = band_busy && (req_write || is_tap || is_mem);
  assign simple_done = pending && !must_wait && !is_tap && !(is_mem && !mem_none);
  assign tap_done    = pending && is_tap && tap_ack;
  assign mem_done    = pending && is_mem && !mem_none && mem_ack;
  assign ack         = simple_done || tap_done || mem_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (req) begin
      pending <= 1'b1;
    end else if (ack) begin
      pending <= 1'b0;
    end
  end

  assign tap_req       = pending && is_tap && !must_wait;
  assign tap_req_write = req_write;
  assign tap_req_index = req_addr[3:0];
  assign tap_req_wdata = req_wdata[15:0];

  assign mem_req   = pending && is_mem && !mem_none && !must_wait;
  assign mem_write = req_write;
  assign mem_sel   = mem_pointer[10:8];
  assign mem_addr  = mem_pointer[7:0];
  assign mem_wdata = req_wdata;

  // WRITE STROBES
  assign write_strobe    = simple_done && req_write;
  assign read_gate_rise  = write_strobe && req_addr == ADDR_CONTROL && req_wdata[0] && !read_gate && !mbist_busy;
  assign write_gate_rise = write_strobe && req_addr == ADDR_CONTROL && req_wdata[1] && !write_gate && !mbist_busy;
  assign band_load       = write_strobe && req_addr == ADDR_BAND_CMD && req_wdata == 32'd1;
  assign band_store      = write_strobe && req_addr == ADDR_BAND_CMD && req_wdata == 32'd2;
  assign mbist_start     = write_strobe && req_addr == ADDR_MBIST_CMD && req_wdata == 32'd1;

  // CONFIGURATION REGISTERS
  clock_gate u_control_gate (
    .clk        (clk),
    .enable     (write_strobe && req_addr == ADDR_CONTROL),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  assign read_gate_next = (write_strobe && req_addr == ADDR_CONTROL && !mbist_busy) ? req_wdata[0] : read_gate;

  // The gates cannot be raised while MBIST runs, so those bits keep their value then.
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_gate    <= 1'b0;
      write_gate   <= 1'b0;
      adapt_enable <= 1'b0;
    end else begin
      read_gate    <= mbist_busy ? read_gate : req_wdata[0];
      write_gate   <= mbist_busy ? write_gate : req_wdata[1];
      adapt_enable <= req_wdata[2];
    end
  end

  clock_gate u_words_gate (
    .clk        (clk),
    .enable     (write_strobe && req_addr == ADDR_WRITE_WORDS),
    .test_enable(scan_en),
    .gated_clk  (words_clk)
  );

  always_ff @(posedge words_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_words <= '0;
    end else begin
      write_words <= req_wdata[15:0];
    end
  end

  clock_gate u_zone_gate (
    .clk        (clk),
    .enable     (write_strobe && req_addr == ADDR_ZONE),
    .test_enable(scan_en),
    .gated_clk  (zone_clk)
  );

  always_ff @(posedge zone_clk or negedge rst_n) begin
    if (!rst_n) begin
      zone <= '0;
    end else begin
      zone <= req_wdata[1:0];
    end
  end

  clock_gate u_band_gate (
    .clk        (clk),
    .enable     (write_strobe && req_addr == ADDR_BAND),
    .test_enable(scan_en),
    .gated_clk  (band_clk)
  );

  always_ff @(posedge band_clk or negedge rst_n) begin
    if (!rst_n) begin
      band <= '0;
    end else begin
      band <= req_wdata[5:0];
    end
  end

  clock_gate u_loop_gate (
    .clk        (clk),
    .enable     ((write_strobe && req_addr == ADDR_LOOP_CONFIG) || !rst_n),  // loads the reset value
    .test_enable(scan_en),
    .gated_clk  (loop_clk)
  );

  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_config <= LOOP_CONFIG_RESET;
    end else begin
      loop_config <= req_wdata[11:0];
    end
  end

  // MEMORY POINTER, the word address steps after every MEM_DATA access
  clock_gate u_pointer_gate (
    .clk        (clk),
    .enable     ((write_strobe && req_addr == ADDR_MEM_ADDR) || (ack && is_mem)),
    .test_enable(scan_en),
    .gated_clk  (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_pointer <= '0;
    end else if (is_mem) begin
      mem_pointer[7:0] <= mem_pointer[7:0] + 8'd1;
    end else begin
      mem_pointer <= req_wdata[10:0];
    end
  end

  // STATUS FLAGS
  assign mem_accepted     = mem_done && !mem_refused;
  assign band_accepted    = (band_load || band_store) && !band_refused_pulse;
  assign band_refused_set = band_refused_pulse || (mem_done && mem_refused) || (tap_done && tap_refused);
  assign sticky_set       = read_done_pulse || write_done_pulse || write_underrun_pulse || write_reset_pulse
                            || tx_overflow_pulse || band_refused_set;
  assign sticky_clear     = read_gate_rise || write_gate_rise || mem_accepted || band_accepted;

  clock_gate u_sticky_gate (
    .clk        (clk),
    .enable     (sticky_set || sticky_clear),
    .test_enable(scan_en),
    .gated_clk  (sticky_clk)
  );

  always_ff @(posedge sticky_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done      <= 1'b0;
      write_done     <= 1'b0;
      write_underrun <= 1'b0;
      write_reset    <= 1'b0;
      tx_overflow    <= 1'b0;
      band_refused   <= 1'b0;
    end else begin
      read_done      <= (read_done_pulse || read_done) && !read_gate_rise;
      tx_overflow    <= tx_overflow_pulse || (tx_overflow && !read_gate_rise);
      write_done     <= write_done_pulse || (write_done && !write_gate_rise);
      write_underrun <= write_underrun_pulse || (write_underrun && !write_gate_rise);
      write_reset    <= write_reset_pulse || (write_reset && !write_gate_rise);
      band_refused   <= band_refused_set || (band_refused && !mem_accepted && !band_accepted);
    end
  end

  // READ DATA
  // The write path drops write_active at the edge that raises its end pulse, so STATUS shows the
  // pulse itself in that cycle, and the first value with write_active clear carries the end flag.
  assign write_done_status     = write_done || write_done_pulse;
  assign write_underrun_status = write_underrun || write_underrun_pulse;
  assign write_reset_status    = write_reset || write_reset_pulse;

  always_comb begin
    register_rdata = '0;
    case (req_addr)
      ADDR_ID:           register_rdata = CHIP_ID;
      ADDR_CONTROL:      register_rdata = {29'd0, adapt_enable, write_gate, read_gate};
      ADDR_STATUS:       register_rdata = {21'd0, mbist_busy, band_refused, band_busy, sample_overflow, tx_overflow,
                                           write_reset_status, write_underrun_status, write_done_status,
                                           write_active, read_done, read_active};
      ADDR_WRITE_WORDS:  register_rdata = {16'd0, write_words};
      ADDR_ZONE:         register_rdata = {30'd0, zone};
      ADDR_BAND:         register_rdata = {26'd0, band};
      ADDR_MEM_ADDR:     register_rdata = {21'd0, mem_pointer};
      ADDR_LOOP_CONFIG:  register_rdata = {20'd0, loop_config};
      ADDR_SAMPLE_COUNT: register_rdata = sample_count;
      ADDR_ADC_CYCLES:   register_rdata = adc_cycles;
      ADDR_TIMING:       register_rdata = timing_integrator;
      ADDR_GAIN:         register_rdata = {offset, gain};
      ADDR_MBIST_STATUS: register_rdata = {17'd0, mbist_fail, mbist_pass, mbist_refused, mbist_done, mbist_busy};
      default: begin
        if (is_fail) begin
          register_rdata = {23'd0, mbist_fail_valid[req_addr[3:0]], mbist_fail_addr[req_addr[3:0]]};
        end
      end
    endcase
  end

  always_comb begin
    if (req_write) begin
      rdata = '0;
    end else if (tap_done) begin
      rdata = tap_refused ? 32'd0 : {16'd0, tap_req_rdata};
    end else if (mem_done) begin
      rdata = mem_refused ? 32'd0 : mem_rdata;
    end else begin
      rdata = register_rdata;
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(req && pending));
    end
  end

endmodule
