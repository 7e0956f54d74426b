// Transposed FIR equalizer with sign-error LMS toward PR(1,1).
module equalizer #(
  parameter int EQ_TAPS = 11
) (
  input  logic               clk,            // read clock
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               clear,
  input  logic               adapt_enable,
  input  logic [3:0]         step_shift,

  // TAP ACCESS
  input  logic               tap_write,
  input  logic [3:0]         tap_index,
  input  logic [15:0]        tap_wdata,
  output logic [15:0]        tap_rdata,

  // INTERPOLATOR
  input  logic               x_valid,
  input  logic signed [7:0]  x,

  // SLICER
  input  logic               slice_valid,
  input  logic signed [1:0]  slice_d,
  input  logic signed [9:0]  slice_error,

  output logic               z_valid,
  output logic signed [8:0]  z,
  output logic               busy
);

  localparam int CURSOR = 1;
  localparam int SETTLE = 127;

  logic signed [15:0] tap [EQ_TAPS];
  logic signed [9:0]  tap_operand [EQ_TAPS];
  (* keep *) logic signed [17:0] product [EQ_TAPS];  // not registered
  logic signed [17:0] partial [1:EQ_TAPS-1];
  logic signed [17:0] partial_next [1:EQ_TAPS-1];
  logic signed [7:0]  line [EQ_TAPS];
  logic signed [7:0]  line_next [EQ_TAPS];
  logic signed [7:0]  x_input;
  logic signed [7:0]  x_operand;
  logic               input_valid;
  logic signed [7:0]  x_product;
  logic signed [7:0]  x_sum;
  logic signed [7:0]  x_slice;
  logic               product_valid;
  logic signed [18:0] output_sum;
  logic signed [12:0] output_scaled;

  logic               armed;
  logic [6:0]         settle;
  logic signed [1:0]  last_d;
  logic               adapt;
  logic               update;
  logic [2:0]         shift;
  logic               error_negative;
  logic               error_zero;
  logic               lms_valid;
  logic               tap_loaded;

  logic gclk_input;
  logic gclk_product;
  logic gclk_sum;
  logic gclk_copy_product;
  logic gclk_copy_sum;
  logic gclk_slice;
  logic gclk_line;
  logic gclk_arm;
  logic gclk_shift;
  logic gclk_sign;
  logic gclk_tap;
  logic gclk_operand;

  // INPUT
  // The interpolated sample is registered once more before the products,
  // because it fans out to every multiplier.
  clock_gate u_cg_input (
    .clk        (clk),
    .enable     (x_valid),
    .test_enable(scan_en),
    .gated_clk  (gclk_input)
  );

  always_ff @(posedge gclk_input or negedge rst_n) begin
    if (!rst_n) begin
      x_input <= '0;
    end else begin
      x_input <= x;
    end
  end

  // SAMPLE OPERAND
  // The sample is copied once more where the products used to be
  // registered, so that the sum keeps its cycle.
  clock_gate u_cg_product (
    .clk        (clk),
    .enable     (input_valid),
    .test_enable(scan_en),
    .gated_clk  (gclk_product)
  );

  always_ff @(posedge gclk_product or negedge rst_n) begin
    if (!rst_n) begin
      x_operand <= '0;
    end else begin
      x_operand <= x_input;
    end
  end

  // TAP OPERANDS
  // Each copy lags its tap by one cycle, as the product register did, and
  // loads only in the cycle after a tap load. All of them load again when a
  // read starts, because a core reset of the taps or a scan shift can leave
  // a copy stale.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_loaded <= 1'b0;
    end else begin
      tap_loaded <= lms_valid || tap_write;
    end
  end

  clock_gate u_cg_operand (
    .clk        (clk),
    .enable     (tap_loaded || clear || !rst_n),  // loads the reset operands
    .test_enable(scan_en),
    .gated_clk  (gclk_operand)
  );

  always_ff @(posedge gclk_operand or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < EQ_TAPS; j++) begin
        tap_operand[j] <= (j == CURSOR) ? 10'sd256 : 10'sd0;
      end
    end else begin
      for (int j = 0; j < EQ_TAPS; j++) begin
        tap_operand[j] <= 10'(tap[j] >>> 6);
      end
    end
  end

  // PRODUCTS AND PARTIAL SUMS
  // The products are kept apart from the sums. Yosys's carry-save pass gets
  // a signed multiply inside a sum wrong, and the fused tree came out slower
  // at placement than a multiplier and an add.
  always_comb begin
    for (int j = 0; j < EQ_TAPS; j++) begin
      product[j] = 18'(tap_operand[j]) * 18'(x_operand);
    end
    for (int j = 1; j < EQ_TAPS - 1; j++) begin
      partial_next[j] = partial[j + 1] + 18'(product[j] >>> 2);
    end
    partial_next[EQ_TAPS - 1] = product[EQ_TAPS - 1] >>> 2;
  end

  assign output_sum = 19'(product[0] >>> 2) + 19'(partial[1]) + 19'sd32;
  assign output_scaled = 13'(output_sum >>> 6);

  clock_gate u_cg_sum (
    .clk        (clk),
    .enable     (product_valid || clear),
    .test_enable(scan_en),
    .gated_clk  (gclk_sum)
  );

  always_ff @(posedge gclk_sum or negedge rst_n) begin
    if (!rst_n) begin
      z <= '0;
      for (int j = 1; j < EQ_TAPS; j++) begin
        partial[j] <= '0;
      end
    end else if (clear) begin
      z <= '0;
      for (int j = 1; j < EQ_TAPS; j++) begin
        partial[j] <= '0;
      end
    end else begin
      if (output_scaled > 13'sd255) begin
        z <= 9'sd255;
      end else if (output_scaled < -13'sd256) begin
        z <= -9'sd256;
      end else begin
        z <= 9'(output_scaled);
      end
      for (int j = 1; j < EQ_TAPS; j++) begin
        partial[j] <= partial_next[j];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid   <= 1'b0;
      product_valid <= 1'b0;
      z_valid       <= 1'b0;
    end else if (clear) begin
      input_valid   <= 1'b0;
      product_valid <= 1'b0;
      z_valid       <= 1'b0;
    end else begin
      input_valid   <= x_valid;
      product_valid <= input_valid;
      z_valid       <= product_valid;
    end
  end

  assign busy = input_valid || product_valid || z_valid;

  // SAMPLE BESIDE THE SLICER
  // These copies only feed the LMS line, so they stop while adaptation is
  // frozen, like the line itself.
  clock_gate u_cg_copy_product (
    .clk        (clk),
    .enable     (input_valid && adapt_enable),
    .test_enable(scan_en),
    .gated_clk  (gclk_copy_product)
  );

  always_ff @(posedge gclk_copy_product or negedge rst_n) begin
    if (!rst_n) begin
      x_product <= '0;
    end else begin
      x_product <= x_input;
    end
  end

  clock_gate u_cg_copy_sum (
    .clk        (clk),
    .enable     (product_valid && adapt_enable),
    .test_enable(scan_en),
    .gated_clk  (gclk_copy_sum)
  );

  always_ff @(posedge gclk_copy_sum or negedge rst_n) begin
    if (!rst_n) begin
      x_sum <= '0;
    end else begin
      x_sum <= x_product;
    end
  end

  clock_gate u_cg_slice (
    .clk        (clk),
    .enable     (z_valid && adapt_enable),
    .test_enable(scan_en),
    .gated_clk  (gclk_slice)
  );

  always_ff @(posedge gclk_slice or negedge rst_n) begin
    if (!rst_n) begin
      x_slice <= '0;
    end else begin
      x_slice <= x_sum;
    end
  end

  // LMS DELAY LINE
  // The line shifts only while adaptation is on, which also holds the
  // update logic still when it is frozen.
  assign adapt = slice_valid && adapt_enable;

  always_comb begin
    line_next[0] = x_slice;
    for (int j = 1; j < EQ_TAPS; j++) begin
      line_next[j] = line[j - 1];
    end
  end

  clock_gate u_cg_line (
    .clk        (clk),
    .enable     (adapt || clear),
    .test_enable(scan_en),
    .gated_clk  (gclk_line)
  );

  always_ff @(posedge gclk_line or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < EQ_TAPS; j++) begin
        line[j] <= '0;
      end
    end else if (clear) begin
      for (int j = 0; j < EQ_TAPS; j++) begin
        line[j] <= '0;
      end
    end else begin
      for (int j = 0; j < EQ_TAPS; j++) begin
        line[j] <= line_next[j];
      end
    end
  end

  // LMS START
  // The preamble tone would let the taps drift with the timing loop, so
  // the LMS waits for the first run of three bits after the settling count.
  clock_gate u_cg_arm (
    .clk        (clk),
    .enable     (slice_valid || clear),
    .test_enable(scan_en),
    .gated_clk  (gclk_arm)
  );

  always_ff @(posedge gclk_arm or negedge rst_n) begin
    if (!rst_n) begin
      armed  <= 1'b0;
      settle <= '0;
      last_d <= '0;
    end else if (clear) begin
      armed  <= 1'b0;
      settle <= '0;
      last_d <= '0;
    end else begin
      last_d <= slice_d;
      if (settle != 7'(SETTLE)) begin
        settle <= settle + 7'd1;
      end
      if (settle == 7'(SETTLE) && slice_d != 2'sb00 && slice_d == last_d) begin
        armed <= 1'b1;
      end
    end
  end

  // LMS STEP
  // The step is taken at the start of a read, and steps below 8 act as 8,
  // which keeps each tap's shifter to three levels.
  clock_gate u_cg_shift (
    .clk        (clk),
    .enable     (clear),
    .test_enable(scan_en),
    .gated_clk  (gclk_shift)
  );

  always_ff @(posedge gclk_shift or negedge rst_n) begin
    if (!rst_n) begin
      shift <= '0;
    end else begin
      shift <= (step_shift < 4'd8) ? 3'd0 : step_shift[2:0];
    end
  end

  // ERROR SIGN, applied to the taps one cycle later
  assign update = adapt && armed;

  clock_gate u_cg_sign (
    .clk        (clk),
    .enable     (update),
    .test_enable(scan_en),
    .gated_clk  (gclk_sign)
  );

  always_ff @(posedge gclk_sign or negedge rst_n) begin
    if (!rst_n) begin
      error_negative <= 1'b0;
      error_zero     <= 1'b1;
    end else begin
      error_negative <= slice_error[9];
      error_zero     <= (slice_error == '0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lms_valid <= 1'b0;
    end else if (clear) begin
      lms_valid <= 1'b0;
    end else begin
      lms_valid <= update;
    end
  end

  // TAPS
  clock_gate u_cg_tap (
    .clk        (clk),
    .enable     (lms_valid || tap_write || !rst_n),  // loads the reset cursor
    .test_enable(scan_en),
    .gated_clk  (gclk_tap)
  );

  always_ff @(posedge gclk_tap or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < EQ_TAPS; j++) begin
        tap[j] <= (j == CURSOR) ? 16'sh4000 : 16'sh0000;
      end
    end else if (tap_write) begin
      for (int j = 0; j < EQ_TAPS; j++) begin
        if (tap_index == 4'(j)) begin
          tap[j] <= tap_wdata;
        end
      end
    end else if (!error_zero) begin
      for (int j = 0; j < EQ_TAPS; j++) begin
        if (j != CURSOR && j != CURSOR + 1) begin
          tap[j] <= lms_step(tap[j], line[j], shift, error_negative);
        end
      end
    end
  end

  function automatic logic signed [15:0] lms_step(
    input logic signed [15:0] value,
    input logic signed [7:0]  sample,
    input logic [2:0]         amount,
    input logic               negative
  );
    logic signed [7:0]  delta;
    logic signed [16:0] result;
    delta = sample >>> amount;
    result = negative ? 17'(value) + 17'(delta) : 17'(value) - 17'(delta);
    if (result > 17'sd32767) begin
      return 16'sh7fff;
    end else if (result < -17'sd32768) begin
      return -16'sh8000;
    end
    return 16'(result);
  endfunction

  // TAP READ
  always_comb begin
    tap_rdata = '0;
    for (int j = 0; j < EQ_TAPS; j++) begin
      if (tap_index == 4'(j)) begin
        tap_rdata = tap[j];
      end
    end
  end

endmodule
