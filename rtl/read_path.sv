// Read path: front end, Farrow interpolator, timing loop, equalizer, Viterbi detector and bit packer.
module read_path #(
  parameter int EQ_TAPS = 11
) (
  input  logic        clk,               // core_clk, free running
  input  logic        rst_n,             // core reset, synchronized
  input  logic        chan_rst_n,        // channel or core reset, core side
  input  logic        scan_en,

  // CONTROL
  input  logic        read_gate,
  input  logic        read_gate_next,    // value read_gate takes at the next edge
  input  logic        adapt_enable,
  input  logic [11:0] loop_config,

  // TAP ACCESS, only while read_active is low
  input  logic        tap_write,
  input  logic [3:0]  tap_index,
  input  logic [15:0] tap_wdata,
  output logic [15:0] tap_rdata,         // tap[tap_index], combinational

  // STATUS
  output logic        read_active,
  output logic        read_done_pulse,   // one cycle, after end_valid
  output logic [31:0] sample_count,
  output logic [31:0] timing_integrator,
  output logic [15:0] gain,
  output logic [15:0] offset,

  // SAMPLE FIFO, core side
  output logic        capture_request,   // to the channel capture, held until answered
  output logic        chan_release,      // the channel side may leave its reset
  input  logic        capture_on,        // channel capture state, synchronized to core_clk
  input  logic        sample_valid,
  input  logic [7:0]  sample_data,
  output logic        sample_pop,

  // TRANSMIT FIFO, core side
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic        end_valid,         // one cycle, after the last word of the read
  output logic [5:0]  end_bits           // valid bits in the last word, 0 to 32
);

  typedef enum logic [2:0] {
    IDLE,
    RUN,
    FLUSH,
    PACK,
    WORD,
    ENDING,
    DONE
  } state_t;

  state_t state;
  logic   clear;
  logic [7:0] config_q;
  logic   gclk_config;
  logic   read_clk;
  logic   gclk_count;

  logic              running;
  logic              busy;
  logic              drained;
  logic              start;
  logic              start_pending;     // read_gate rose again before the read ended
  logic              gate_q;
  logic              capture_answered;
  logic              request_rise;
  logic              capture_off;
  logic              tap_write_idle;

  logic              fe_valid;
  logic signed [7:0] fe_y;
  logic [1:0]        fe_in_flight;
  logic [2:0]        queue_count;
  logic              window_full;
  logic              take;
  logic              emit;
  logic [7:0]        mu;
  logic              farrow_valid;
  logic signed [7:0] farrow_y;
  logic              farrow_busy;
  logic signed [23:0] integrator;
  logic              timing_busy;
  logic              z_valid;
  logic signed [8:0] z;
  logic              equalizer_busy;
  logic              slice_valid;
  logic signed [1:0] slice_d;
  logic signed [9:0] slice_error;
  logic signed [1:0] decision;
  logic              bit_valid;
  logic              bit_value;
  logic              flushed;
  logic              viterbi_busy;

  // CONTROL
  // A rise of read_gate during a read is held until that read has ended, and the new read then
  // starts from DONE, so read_active stays set and the old read sets no read_done.
  assign start = (state == IDLE || state == DONE) && (read_gate || start_pending);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      clear <= 1'b0;
    end else begin
      clear <= start;
      case (state)
        IDLE:    if (start) state <= RUN;
        RUN:     if (drained) state <= FLUSH;
        FLUSH:   if (flushed) state <= PACK;
        PACK:    state <= WORD;
        WORD:    state <= ENDING;
        ENDING:  state <= DONE;
        default: state <= start ? RUN : IDLE;
      endcase
    end
  end

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_q        <= 1'b0;
      start_pending <= 1'b0;
    end else begin
      gate_q        <= read_gate;
      start_pending <= !start && (start_pending || (read_gate && !gate_q && state != IDLE));
    end
  end

  // CAPTURE HANDSHAKE
  // The request moves with read_gate while the read path is idle and the channel side has answered,
  // so the capture starts and stops as the gate does. Otherwise it rises with the start of the next
  // read, and it falls only after the channel side has answered it, so a gate pulse shorter than the
  // round trip still captures and the read ends only once the capture has stopped. A channel reset
  // counts as the answer while the channel side is held in reset, so a read can end during it.
  // The channel side leaves reset only after chan_release rises, one edge after the core side,
  // and a request still high then waits for the capture that it starts.
  assign request_rise = !capture_request && (start || (state == IDLE && read_gate_next));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_request <= 1'b0;
    end else if (request_rise) begin
      capture_request <= 1'b1;
    end else if (capture_answered && (!read_gate_next || start_pending)) begin
      capture_request <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge chan_rst_n) begin
    if (!chan_rst_n) begin
      chan_release     <= 1'b0;
      capture_answered <= 1'b1;
    end else begin
      chan_release <= 1'b1;
      if (request_rise || !chan_release) begin
        capture_answered <= 1'b0;
      end else if (capture_on) begin
        capture_answered <= 1'b1;
      end
    end
  end

  // The last sample's write pointer and the capture's fall cross in separate synchronizers,
  // so the drain waits one more cycle for the pointer.
  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_off <= 1'b0;
    end else begin
      capture_off <= !capture_request && !capture_on;
    end
  end

  assign running = (state == RUN) && !clear;
  assign busy = fe_valid || (fe_in_flight != '0) || (queue_count != '0) || emit
             || farrow_busy || timing_busy || equalizer_busy || viterbi_busy;
  assign drained = !clear && !capture_request && !capture_on && capture_off && !sample_valid && !busy;
  assign sample_pop = running && sample_valid && (3'(fe_in_flight) + queue_count < 3'd4);
  assign read_active = (state != IDLE);
  assign read_done_pulse = (state == DONE) && !start;
  assign tap_write_idle = tap_write && (state == IDLE);

  // READ ROOT CLOCK GATE
  // The gates in front of registers with a non-zero reset value are also open during reset.
  // A reset held from power-up has no falling edge, and only a clock edge then loads those values.
  clock_gate u_cg_root (
    .clk        (clk),
    .enable     (read_gate || tap_write || state != IDLE || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  // LOOP SETTINGS, taken at the start of a read
  clock_gate u_cg_config (
    .clk        (read_clk),
    .enable     (clear),
    .test_enable(scan_en),
    .gated_clk  (gclk_config)
  );

  always_ff @(posedge gclk_config or negedge rst_n) begin
    if (!rst_n) begin
      config_q <= '0;
    end else begin
      config_q <= loop_config[7:0];
    end
  end

  // SAMPLE COUNT
  clock_gate u_cg_count (
    .clk        (read_clk),
    .enable     (sample_pop || clear),
    .test_enable(scan_en),
    .gated_clk  (gclk_count)
  );

  always_ff @(posedge gclk_count or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
    end else if (clear) begin
      sample_count <= '0;
    end else begin
      sample_count <= sample_count + 32'd1;
    end
  end

  // UNITS
  front_end u_front_end (
    .clk        (read_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .clear      (clear),
    .pop        (sample_pop),
    .sample     (sample_data),
    .adapt      (slice_valid && adapt_enable),
    .slice_d    (slice_d),
    .slice_error(slice_error),
    .y_valid    (fe_valid),
    .y          (fe_y),
    .in_flight  (fe_in_flight),
    .gain       (gain),
    .offset     (offset)
  );

  farrow u_farrow (
    .clk        (read_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .clear      (clear),
    .push       (fe_valid),
    .push_data  (fe_y),
    .queue_count(queue_count),
    .take       (take),
    .emit       (emit),
    .mu         (mu),
    .window_full(window_full),
    .y_valid    (farrow_valid),
    .y          (farrow_y),
    .busy       (farrow_busy)
  );

  timing_loop u_timing_loop (
    .clk        (read_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .clear      (clear),
    .loop_config(config_q),
    .queue_ready(queue_count != '0),
    .window_full(window_full),
    .take       (take),
    .emit       (emit),
    .mu         (mu),
    .z_valid    (z_valid),
    .z          (z),
    .decision   (decision),
    .integrator (integrator),
    .busy       (timing_busy)
  );

  assign timing_integrator = 32'(integrator);

  equalizer #(
    .EQ_TAPS(EQ_TAPS)
  ) u_equalizer (
    .clk         (read_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clear       (clear),
    .adapt_enable(adapt_enable),
    .step_shift  (loop_config[11:8]),
    .tap_write   (tap_write_idle),
    .tap_index   (tap_index),
    .tap_wdata   (tap_wdata),
    .tap_rdata   (tap_rdata),
    .x_valid     (farrow_valid),
    .x           (farrow_y),
    .slice_valid (slice_valid),
    .slice_d     (slice_d),
    .slice_error (slice_error),
    .z_valid     (z_valid),
    .z           (z),
    .busy        (equalizer_busy)
  );

  viterbi u_viterbi (
    .clk         (read_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clear       (clear),
    .adapt_enable(adapt_enable),
    .flush       (state == FLUSH),
    .z_valid     (z_valid),
    .z           (z),
    .slice_valid (slice_valid),
    .slice_d     (slice_d),
    .slice_error (slice_error),
    .decision    (decision),
    .bit_valid   (bit_valid),
    .bit_value   (bit_value),
    .flushed     (flushed),
    .busy        (viterbi_busy)
  );

  read_packer u_read_packer (
    .clk       (read_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (clear),
    .bit_valid (bit_valid),
    .bit_value (bit_value),
    .finish    (state == PACK),
    .word_valid(word_valid),
    .word_data (word_data),
    .end_valid (end_valid),
    .end_bits  (end_bits)
  );

endmodule
