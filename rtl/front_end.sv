// Offset removal and gain of the read path, adapted on the equalizer error.
module front_end (
  input  logic              clk,             // read clock
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              clear,

  input  logic              pop,
  input  logic signed [7:0] sample,

  // ADAPTATION, from the slicer
  input  logic              adapt,
  input  logic signed [1:0] slice_d,
  input  logic signed [9:0] slice_error,

  output logic              y_valid,
  output logic signed [7:0] y,
  output logic [1:0]        in_flight,
  output logic [15:0]       gain,
  output logic signed [15:0] offset
);

  localparam logic [15:0] GAIN_RESET = 16'h3333;

  logic              valid1, valid2;
  logic signed [7:0]  x;
  logic signed [10:0] difference;
  logic signed [23:0] product;
  logic signed [23:0] rounded;
  logic signed [16:0] offset_sum;
  logic signed [17:0] gain_sum;
  logic signed [11:0] error_scaled;

  logic gclk_sample;
  logic gclk_difference;
  logic gclk_product;
  logic gclk_adapt;

  // SAMPLE
  clock_gate u_cg_sample (
    .clk        (clk),
    .enable     (pop),
    .test_enable(scan_en),
    .gated_clk  (gclk_sample)
  );

  always_ff @(posedge gclk_sample or negedge rst_n) begin
    if (!rst_n) begin
      x <= '0;
    end else begin
      x <= sample;
    end
  end

  // OFFSET
  clock_gate u_cg_difference (
    .clk        (clk),
    .enable     (valid1),
    .test_enable(scan_en),
    .gated_clk  (gclk_difference)
  );

  always_ff @(posedge gclk_difference or negedge rst_n) begin
    if (!rst_n) begin
      difference <= '0;
    end else begin
      difference <= (11'(x) <<< 2) - 11'(offset >>> 6);
    end
  end

  // GAIN
  clock_gate u_cg_product (
    .clk        (clk),
    .enable     (valid2),
    .test_enable(scan_en),
    .gated_clk  (gclk_product)
  );

  always_ff @(posedge gclk_product or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= difference * $signed({1'b0, gain[15:4]});
    end
  end

  assign rounded = (product + 24'sd2048) >>> 12;
  assign y = (rounded > 24'sd127) ? 8'sd127 : (rounded < -24'sd128) ? -8'sd128 : 8'(rounded);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1  <= 1'b0;
      valid2  <= 1'b0;
      y_valid <= 1'b0;
    end else if (clear) begin
      valid1  <= 1'b0;
      valid2  <= 1'b0;
      y_valid <= 1'b0;
    end else begin
      valid1  <= pop;
      valid2  <= valid1;
      y_valid <= valid2;
    end
  end

  assign in_flight = 2'(valid1) + 2'(valid2) + 2'(y_valid);

  // ADAPTATION
  assign error_scaled = 12'(slice_error) <<< 2;
  assign offset_sum = 17'(offset) + 17'(error_scaled);
  assign gain_sum = (slice_d == 2'sd1) ? 18'($signed({2'b00, gain})) - 18'(error_scaled)
                                       : 18'($signed({2'b00, gain})) + 18'(error_scaled);

  clock_gate u_cg_adapt (
    .clk        (clk),
    .enable     (adapt || clear || !rst_n),        // loads the reset gain
    .test_enable(scan_en),
    .gated_clk  (gclk_adapt)
  );

  always_ff @(posedge gclk_adapt or negedge rst_n) begin
    if (!rst_n) begin
      gain   <= GAIN_RESET;
      offset <= '0;
    end else if (clear) begin
      gain   <= GAIN_RESET;
      offset <= '0;
    end else begin
      if (offset_sum > 17'sd32767) begin
        offset <= 16'sh7fff;
      end else if (offset_sum < -17'sd32768) begin
        offset <= -16'sh8000;
      end else begin
        offset <= 16'(offset_sum);
      end
      if (slice_d != 2'sd0) begin
        if (gain_sum < 0) begin
          gain <= '0;
        end else if (gain_sum > 18'sd65535) begin
          gain <= 16'hffff;
        end else begin
          gain <= 16'(gain_sum);
        end
      end
    end
  end

endmodule
