// NCO, Mueller-Muller timing detector and PI loop filter of the read path.
module timing_loop (
  input  logic              clk,             // read clock
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              clear,
  input  logic [7:0]        loop_config,     // [3:0] proportional, [7:4] integral shift

  // INTERPOLATOR
  input  logic              queue_ready,
  input  logic              window_full,
  output logic              take,
  output logic              emit,
  output logic [7:0]        mu,

  // EQUALIZER AND SLICER
  input  logic              z_valid,
  input  logic signed [8:0] z,
  input  logic signed [1:0] decision,

  output logic signed [23:0] integrator,
  output logic              busy
);

  localparam logic signed [20:0] ONE = 21'sd65536;
  localparam int LOOP_BUDGET = 13;
  localparam int LOOP_FIXED = 7;

  logic signed [18:0] phase;
  logic signed [9:0]  error;
  logic               error_valid;
  logic signed [8:0]  z_prev;
  logic signed [1:0]  d_prev;

  logic signed [20:0] period;
  logic signed [20:0] advanced;
  logic signed [19:0] proportional;
  logic signed [25:0] integral;
  logic signed [18:0] phase_next;
  logic signed [9:0]  error_next;
  logic signed [9:0]  term_new;
  logic signed [9:0]  term_old;

  logic gclk_phase;
  logic gclk_integrator;
  logic gclk_detector;

  // NCO
  assign emit = window_full && (phase < 19'sd65536);
  assign mu = phase[18] ? 8'd0 : phase[15:8];
  assign period = ONE + 21'(integrator >>> 8);
  assign advanced = emit ? 21'(phase) + period : 21'(phase);
  assign take = queue_ready && (!window_full || advanced >= ONE);

  // LOOP FILTER
  assign proportional = (20'(error) <<< 10) >>> loop_config[3:0];
  assign integral = (26'(error) <<< 16) >>> loop_config[7:4];
  assign phase_next = 19'(advanced
                        - ((take && window_full) ? ONE : 21'sd0)
                        + (error_valid ? 21'(proportional) : 21'sd0));

  clock_gate u_cg_phase (
    .clk        (clk),
    .enable     (emit || take || error_valid || clear),
    .test_enable(scan_en),
    .gated_clk  (gclk_phase)
  );

  always_ff @(posedge gclk_phase or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (clear) begin
      phase <= '0;
    end else begin
      phase <= phase_next;
    end
  end

  clock_gate u_cg_integrator (
    .clk        (clk),
    .enable     (error_valid || clear),
    .test_enable(scan_en),
    .gated_clk  (gclk_integrator)
  );

  always_ff @(posedge gclk_integrator or negedge rst_n) begin
    if (!rst_n) begin
      integrator <= '0;
    end else if (clear) begin
      integrator <= '0;
    end else begin
      integrator <= 24'(26'(integrator) + integral);
    end
  end

  // MUELLER-MULLER DETECTOR
  always_comb begin
    case (d_prev)
      2'sb01:  term_new = 10'(z);
      2'sb11:  term_new = -10'(z);
      default: term_new = '0;
    endcase
    case (decision)
      2'sb01:  term_old = 10'(z_prev);
      2'sb11:  term_old = -10'(z_prev);
      default: term_old = '0;
    endcase
  end

  assign error_next = term_new - term_old;

  clock_gate u_cg_detector (
    .clk        (clk),
    .enable     (z_valid || clear),
    .test_enable(scan_en),
    .gated_clk  (gclk_detector)
  );

  always_ff @(posedge gclk_detector or negedge rst_n) begin
    if (!rst_n) begin
      z_prev <= '0;
      d_prev <= '0;
      error  <= '0;
    end else if (clear) begin
      z_prev <= '0;
      d_prev <= '0;
    end else begin
      z_prev <= z;
      d_prev <= decision;
      error  <= error_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
    end else if (clear) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= z_valid;
    end
  end

  assign busy = error_valid;

  // LOOP LATENCY CHECK
  // Counts from a phase update to the first bit issued after it, and from
  // that bit to the next one, whose arrival at tap 0 puts the first bit at
  // the cursor; the rest of the way to the applied error is fixed.
  // With a sample in the queue every cycle takes a sample or issues a bit,
  // so only those cycles count. A cycle with the queue empty waits for the
  // input at any adc_clk, and a bit issued in such a cycle ends the count.
  logic       armed;
  logic       counting;
  logic       pending;
  logic [3:0] since_update;
  logic [3:0] first_wait;
  logic [3:0] since_first;

  assign counting = queue_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed        <= 1'b0;
      pending      <= 1'b0;
      since_update <= '0;
      first_wait   <= '0;
      since_first  <= '0;
    end else if (clear) begin
      armed     <= 1'b0;
      pending   <= 1'b0;
    end else begin
      if (emit && pending) begin
        assert (int'(first_wait) + int'(since_first) + LOOP_FIXED <= LOOP_BUDGET);
      end
      if (counting && since_update != 4'd15) begin
        since_update <= since_update + 4'd1;
      end
      if (counting && since_first != 4'd15) begin
        since_first <= since_first + 4'd1;
      end
      if (emit) begin
        pending     <= armed;
        first_wait  <= since_update;
        since_first <= 4'd1;
        armed       <= 1'b0;
      end
      if (error_valid) begin
        armed        <= 1'b1;
        since_update <= 4'd1;
      end
    end
  end

endmodule
