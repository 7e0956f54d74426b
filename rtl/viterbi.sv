// Slicer and 4-state PR(1,1) Viterbi detector with the (1,7) constraint and level tracking.
module viterbi (
  input  logic              clk,             // read clock
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              clear,
  input  logic              adapt_enable,
  input  logic              flush,

  // EQUALIZER
  input  logic              z_valid,
  input  logic signed [8:0] z,

  // SLICER, to the timing loop and the adaptation
  output logic              slice_valid,
  output logic signed [1:0] slice_d,
  output logic signed [9:0] slice_error,
  output logic signed [1:0] decision,      // of the current z, combinational

  output logic              bit_valid,
  output logic              bit_value,
  output logic              flushed,
  output logic              busy
);

  localparam int DEPTH = 24;
  localparam int LEVEL_DELAY = 6;

  // branches by b[k-2] b[k-1] b[k]
  localparam int B000 = 0;
  localparam int B001 = 1;
  localparam int B011 = 2;
  localparam int B111 = 3;
  localparam int B110 = 4;
  localparam int B100 = 5;

  logic signed [8:0] slice_z;
  logic              last_bit;
  logic              settled;
  logic signed [1:0] d_next;
  logic              bit_next;
  logic              settled_next;
  logic              along;
  logic              against;

  logic signed [12:0] level [6];
  logic [6:0]         metric [6];
  logic [6:0]         metric_next [6];
  logic signed [8:0]  z_metric;
  logic               metric_valid;

  logic [10:0]        path_metric [4];
  logic [DEPTH-1:0]   path [4];
  logic signed [8:0]  z_line [LEVEL_DELAY + 1];
  logic [4:0]         adapt_steps;     // steps since adaptation was last enabled
  logic               step_valid;
  logic [4:0]         held;

  logic [10:0]        stay0, from2, stay3, from1;
  logic               select0, select3;
  logic [1:0]         low_a, low_b, best;
  logic [1:0]         best_q;
  logic               send_q;
  logic               decide_q;
  logic               decide_valid;
  logic               candidate_bit [4];
  logic [2:0]         candidate_pattern [4];
  logic [2:0]         pattern;
  logic signed [8:0]  z_decide;
  logic               level_update;
  logic               send;
  logic               send_bit;

  logic gclk_slice;
  logic gclk_metric;
  logic gclk_acs;
  logic gclk_track;
  logic gclk_out;
  logic gclk_decide;
  logic gclk_pattern;
  logic gclk_level;

  function automatic logic less(input logic [10:0] a, input logic [10:0] b);
    return 11'(a - b) >= 11'd1024;
  endfunction

  // SLICER
  always_comb begin
    along   = last_bit ? (z >= 9'sd32) : (z <= -9'sd32);
    against = last_bit ? (z <= -9'sd32) : (z >= 9'sd32);
    if (!settled) begin
      settled_next = 1'b1;
      if (against) begin
        bit_next = !last_bit;
        d_next   = last_bit ? -2'sd1 : 2'sd1;
      end else begin
        bit_next = last_bit;
        d_next   = last_bit ? 2'sd1 : -2'sd1;
      end
    end else if (along) begin
      settled_next = 1'b1;
      bit_next     = last_bit;
      d_next       = last_bit ? 2'sd1 : -2'sd1;
    end else begin
      settled_next = 1'b0;
      bit_next     = !last_bit;
      d_next       = 2'sd0;
    end
  end

  clock_gate u_cg_slice (
    .clk        (clk),
    .enable     (z_valid || clear),
    .test_enable(scan_en),
    .gated_clk  (gclk_slice)
  );

  always_ff @(posedge gclk_slice or negedge rst_n) begin
    if (!rst_n) begin
      slice_z  <= '0;
      slice_d  <= '0;
      last_bit <= 1'b0;
      settled  <= 1'b1;
    end else if (clear) begin
      last_bit <= 1'b0;
      settled  <= 1'b1;
    end else begin
      slice_z  <= z;
      slice_d  <= d_next;
      last_bit <= bit_next;
      settled  <= settled_next;
    end
  end

  assign decision = d_next;

  assign slice_error = 10'(slice_z) - ((slice_d == 2'sd1) ? 10'sd64 : (slice_d == -2'sd1) ? -10'sd64 : 10'sd0);

  // BRANCH METRICS
  always_comb begin
    for (int b = 0; b < 6; b++) begin
      logic signed [9:0] distance;
      distance = 10'(slice_z) - 10'(level[b] >>> 4);
      if (distance < 0) begin
        distance = -distance;
      end
      metric_next[b] = (distance > 10'sd127) ? 7'd127 : 7'(distance);
    end
  end

  clock_gate u_cg_metric (
    .clk        (clk),
    .enable     (slice_valid),
    .test_enable(scan_en),
    .gated_clk  (gclk_metric)
  );

  always_ff @(posedge gclk_metric or negedge rst_n) begin
    if (!rst_n) begin
      z_metric <= '0;
      for (int b = 0; b < 6; b++) begin
        metric[b] <= '0;
      end
    end else begin
      z_metric <= slice_z;
      for (int b = 0; b < 6; b++) begin
        metric[b] <= metric_next[b];
      end
    end
  end

  // ADD, COMPARE, SELECT
  assign stay0 = path_metric[0] + 11'(metric[B000]);
  assign from2 = path_metric[2] + 11'(metric[B100]);
  assign stay3 = path_metric[3] + 11'(metric[B111]);
  assign from1 = path_metric[1] + 11'(metric[B011]);
  assign select0 = less(from2, stay0);
  assign select3 = less(from1, stay3);

  clock_gate u_cg_acs (
    .clk        (clk),
    .enable     (metric_valid || clear),
    .test_enable(scan_en),
    .gated_clk  (gclk_acs)
  );

  clock_gate u_cg_track (
    .clk        (clk),
    .enable     (metric_valid && adapt_enable),
    .test_enable(scan_en),
    .gated_clk  (gclk_track)
  );

  always_ff @(posedge gclk_acs or negedge rst_n) begin
    if (!rst_n) begin
      adapt_steps <= '0;
      for (int s = 0; s < 4; s++) begin
        path_metric[s] <= '0;
        path[s]        <= '0;
      end
    end else if (clear) begin
      adapt_steps <= '0;
      for (int s = 0; s < 4; s++) begin
        path_metric[s] <= '0;
      end
    end else begin
      path_metric[0] <= select0 ? from2 : stay0;
      path_metric[1] <= path_metric[0] + 11'(metric[B001]);
      path_metric[2] <= path_metric[3] + 11'(metric[B110]);
      path_metric[3] <= select3 ? from1 : stay3;
      path[0] <= {(select0 ? path[2][DEPTH-2:0] : path[0][DEPTH-2:0]), 1'b0};
      path[1] <= {path[0][DEPTH-2:0], 1'b1};
      path[2] <= {path[3][DEPTH-2:0], 1'b0};
      path[3] <= {(select3 ? path[1][DEPTH-2:0] : path[3][DEPTH-2:0]), 1'b1};
      if (!adapt_enable) begin
        adapt_steps <= '0;
      end else if (adapt_steps != 5'd31) begin
        adapt_steps <= adapt_steps + 5'd1;
      end
    end
  end

  // LEVEL DELAY LINE
  // It only feeds level tracking, so it stops while adaptation is frozen.
  // Tracking waits for a full line after adaptation is enabled again.
  always_ff @(posedge gclk_track or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i <= LEVEL_DELAY; i++) begin
        z_line[i] <= '0;
      end
    end else begin
      z_line[0] <= z_metric;
      for (int i = 1; i <= LEVEL_DELAY; i++) begin
        z_line[i] <= z_line[i - 1];
      end
    end
  end

  // BEST STATE
  assign low_a = less(path_metric[1], path_metric[0]) ? 2'd1 : 2'd0;
  assign low_b = less(path_metric[3], path_metric[2]) ? 2'd3 : 2'd2;
  assign best = less(path_metric[low_b], path_metric[low_a]) ? low_b : low_a;

  // DECISION
  // The best state and the candidate bits of every state are registered
  // first, because choosing the state and using its bits do not fit in one
  // cycle.
  clock_gate u_cg_decide (
    .clk        (clk),
    .enable     (step_valid),
    .test_enable(scan_en),
    .gated_clk  (gclk_decide)
  );

  always_ff @(posedge gclk_decide or negedge rst_n) begin
    if (!rst_n) begin
      best_q   <= '0;
      send_q   <= 1'b0;
      decide_q <= 1'b0;
      for (int s = 0; s < 4; s++) begin
        candidate_bit[s] <= 1'b0;
      end
    end else begin
      best_q   <= best;
      send_q   <= (held == 5'(DEPTH - 1));
      decide_q <= adapt_enable && adapt_steps >= 5'(LEVEL_DELAY + 3);
      for (int s = 0; s < 4; s++) begin
        candidate_bit[s] <= path[s][DEPTH - 1];
      end
    end
  end

  clock_gate u_cg_pattern (
    .clk        (clk),
    .enable     (step_valid && adapt_enable),
    .test_enable(scan_en),
    .gated_clk  (gclk_pattern)
  );

  always_ff @(posedge gclk_pattern or negedge rst_n) begin
    if (!rst_n) begin
      z_decide <= '0;
      for (int s = 0; s < 4; s++) begin
        candidate_pattern[s] <= '0;
      end
    end else begin
      z_decide <= z_line[LEVEL_DELAY];
      for (int s = 0; s < 4; s++) begin
        candidate_pattern[s] <= path[s][LEVEL_DELAY + 2:LEVEL_DELAY];
      end
    end
  end

  // OUTPUT AND FLUSH
  assign send = decide_valid ? send_q : (flush && held != '0);
  assign send_bit = decide_valid ? candidate_bit[best_q] : path[best_q][held - 5'd1];
  assign flushed = (held == '0);

  clock_gate u_cg_out (
    .clk        (clk),
    .enable     (step_valid || flush || send || clear),
    .test_enable(scan_en),
    .gated_clk  (gclk_out)
  );

  always_ff @(posedge gclk_out or negedge rst_n) begin
    if (!rst_n) begin
      held      <= '0;
      bit_value <= 1'b0;
    end else if (clear) begin
      held <= '0;
    end else begin
      if (send) begin
        bit_value <= send_bit;
      end
      if (step_valid && held != 5'(DEPTH - 1)) begin
        held <= held + 5'd1;
      end else if (!decide_valid && send) begin
        held <= held - 5'd1;
      end
    end
  end

  // LEVEL TRACKING
  assign pattern = candidate_pattern[best_q];
  assign level_update = decide_valid && decide_q;

  clock_gate u_cg_level (
    .clk        (clk),
    .enable     (level_update || clear),
    .test_enable(scan_en),
    .gated_clk  (gclk_level)
  );

  always_ff @(posedge gclk_level or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 6; b++) begin
        level[b] <= reset_level(b);
      end
    end else if (clear) begin
      for (int b = 0; b < 6; b++) begin
        level[b] <= reset_level(b);
      end
    end else begin
      for (int b = 0; b < 6; b++) begin
        if (pattern == branch_pattern(b)) begin
          level[b] <= level[b] + 13'(((14'(z_decide) <<< 4) - 14'(level[b])) >>> 5);
        end
      end
    end
  end

  function automatic logic [2:0] branch_pattern(input int b);
    case (b)
      B000:    return 3'b000;
      B001:    return 3'b001;
      B011:    return 3'b011;
      B111:    return 3'b111;
      B110:    return 3'b110;
      default: return 3'b100;
    endcase
  endfunction

  function automatic logic signed [12:0] reset_level(input int b);
    case (b)
      B011, B111: return 13'sd1024;
      B000, B100: return -13'sd1024;
      default:    return 13'sd0;
    endcase
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_valid  <= 1'b0;
      metric_valid <= 1'b0;
      step_valid   <= 1'b0;
      decide_valid <= 1'b0;
      bit_valid    <= 1'b0;
    end else if (clear) begin
      slice_valid  <= 1'b0;
      metric_valid <= 1'b0;
      step_valid   <= 1'b0;
      decide_valid <= 1'b0;
      bit_valid    <= 1'b0;
    end else begin
      slice_valid  <= z_valid;
      metric_valid <= slice_valid;
      step_valid   <= metric_valid;
      decide_valid <= step_valid;
      bit_valid    <= send;
    end
  end

  assign busy = slice_valid || metric_valid || step_valid || decide_valid || bit_valid;

endmodule
