// Cubic Farrow interpolator with its input queue and sample window.
module farrow (
  input  logic              clk,             // read clock
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              clear,

  // FRONT END
  input  logic              push,
  input  logic signed [7:0] push_data,
  output logic [2:0]        queue_count,

  // NCO
  input  logic              take,
  input  logic              emit,
  input  logic [7:0]        mu,
  output logic              window_full,

  output logic              y_valid,
  output logic signed [7:0] y,
  output logic              busy
);

  logic signed [7:0]  queue [4];
  logic signed [7:0]  window [3];
  logic [2:0]         window_count;
  logic signed [11:0] c0, c1, c2, c3;
  logic signed [11:0] c0_next, c1_next, c2_next, c3_next;
  logic signed [7:0]  head;

  logic               valid1, valid2;
  logic signed [13:0] h2;
  logic signed [11:0] c1_s1, c0_s1, c0_s2;
  logic [7:0]         mu_s1, mu_s2;
  logic signed [14:0] h1;

  logic signed [16:0] sum0;

  logic gclk_queue;
  logic gclk_window;
  logic gclk_step1;
  logic gclk_step2;
  logic gclk_step3;

  // QUEUE
  assign head = queue[0];

  clock_gate u_cg_queue (
    .clk        (clk),
    .enable     (push || take || clear),
    .test_enable(scan_en),
    .gated_clk  (gclk_queue)
  );

  always_ff @(posedge gclk_queue or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      for (int i = 0; i < 4; i++) begin
        queue[i] <= '0;
      end
    end else if (clear) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 3'(push) - 3'(take);
      for (int i = 0; i < 4; i++) begin
        if (push && (3'(i) == queue_count - 3'(take))) begin
          queue[i] <= push_data;
        end else if (take && i < 3) begin
          queue[i] <= queue[i + 1];
        end
      end
    end
  end

  // WINDOW AND COEFFICIENTS
  assign c0_next = 12'(window[1]) <<< 1;
  assign c1_next = 12'(window[2]) - 12'(window[0]);
  assign c2_next = (12'(window[0]) <<< 1) - 12'(window[1]) - (12'(window[1]) <<< 2)
                 + (12'(window[2]) <<< 2) - 12'(head);
  assign c3_next = 12'(window[1]) - 12'(window[0]) + (12'(window[1]) <<< 1)
                 - 12'(window[2]) - (12'(window[2]) <<< 1) + 12'(head);

  clock_gate u_cg_window (
    .clk        (clk),
    .enable     (take || clear),
    .test_enable(scan_en),
    .gated_clk  (gclk_window)
  );

  always_ff @(posedge gclk_window or negedge rst_n) begin
    if (!rst_n) begin
      window_count <= '0;
      for (int i = 0; i < 3; i++) begin
        window[i] <= '0;
      end
      c0 <= '0;
      c1 <= '0;
      c2 <= '0;
      c3 <= '0;
    end else if (clear) begin
      window_count <= '0;
    end else begin
      window_count <= (window_count == 3'd4) ? window_count : window_count + 3'd1;
      window[0] <= window[1];
      window[1] <= window[2];
      window[2] <= head;
      c0 <= c0_next;
      c1 <= c1_next;
      c2 <= c2_next;
      c3 <= c3_next;
    end
  end

  assign window_full = (window_count == 3'd4);

  // HORNER STEPS
  // Each step adds its coefficient to the product before dropping the
  // product's 8 low bits, since c + (p >>> 8) equals (256c + p) >>> 8, so
  // multiply and add form one carry-save tree. Yosys's carry-save pass gets
  // a signed multiply inside such a sum wrong, so the rows are spelled out.
  function automatic logic signed [24:0] times_phase(
    input logic signed [14:0] value,
    input logic [7:0]         phase
  );
    logic signed [24:0] sum;
    sum = '0;
    for (int i = 0; i < 8; i++) begin
      sum = sum + ((25'(value) & {25{phase[i]}}) <<< i);
    end
    return sum;
  endfunction

  // HORNER STEP 1

  clock_gate u_cg_step1 (
    .clk        (clk),
    .enable     (emit),
    .test_enable(scan_en),
    .gated_clk  (gclk_step1)
  );

  always_ff @(posedge gclk_step1 or negedge rst_n) begin
    if (!rst_n) begin
      h2    <= '0;
      c1_s1 <= '0;
      c0_s1 <= '0;
      mu_s1 <= '0;
    end else begin
      h2    <= 14'(((25'(c2) <<< 8) + times_phase(15'(c3), mu)) >>> 8);
      c1_s1 <= c1;
      c0_s1 <= c0;
      mu_s1 <= mu;
    end
  end

  // HORNER STEP 2

  clock_gate u_cg_step2 (
    .clk        (clk),
    .enable     (valid1),
    .test_enable(scan_en),
    .gated_clk  (gclk_step2)
  );

  always_ff @(posedge gclk_step2 or negedge rst_n) begin
    if (!rst_n) begin
      h1    <= '0;
      c0_s2 <= '0;
      mu_s2 <= '0;
    end else begin
      h1    <= 15'(((25'(c1_s1) <<< 8) + times_phase(15'(h2), mu_s1)) >>> 8);
      c0_s2 <= c0_s1;
      mu_s2 <= mu_s1;
    end
  end

  // HORNER STEP 3
  assign sum0 = 17'(((25'(c0_s2) <<< 8) + times_phase(h1, mu_s2)) >>> 8);

  clock_gate u_cg_step3 (
    .clk        (clk),
    .enable     (valid2),
    .test_enable(scan_en),
    .gated_clk  (gclk_step3)
  );

  always_ff @(posedge gclk_step3 or negedge rst_n) begin
    if (!rst_n) begin
      y <= '0;
    end else if (sum0 >>> 1 > 17'sd127) begin
      y <= 8'sd127;
    end else if (sum0 >>> 1 < -17'sd128) begin
      y <= -8'sd128;
    end else begin
      y <= 8'(sum0 >>> 1);
    end
  end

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
      valid1  <= emit;
      valid2  <= valid1;
      y_valid <= valid2;
    end
  end

  assign busy = valid1 || valid2 || y_valid;

endmodule
