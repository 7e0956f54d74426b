`timescale 1ns/1ps
module farrow_compare_tb;

  logic              clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              clear = 1'b0;
  logic              push = 1'b0;
  logic signed [7:0] push_data = '0;
  logic              take = 1'b0;
  logic              emit = 1'b0;
  logic [7:0]        mu = '0;

  logic [2:0]        queue_count [2];
  logic              window_full [2];
  logic              y_valid [2];
  logic signed [7:0] y [2];
  logic              busy [2];

  farrow u_revision (
    .clk, .rst_n, .scan_en(1'b0), .clear, .push, .push_data, .queue_count(queue_count[0]),
    .take, .emit, .mu, .window_full(window_full[0]), .y_valid(y_valid[0]), .y(y[0]), .busy(busy[0])
  );

  farrow_release10 u_release (
    .clk, .rst_n, .scan_en(1'b0), .clear, .push, .push_data, .queue_count(queue_count[1]),
    .take, .emit, .mu, .window_full(window_full[1]), .y_valid(y_valid[1]), .y(y[1]), .busy(busy[1])
  );

  always #3.65 clk = ~clk;

  int mismatches = 0;
  int outputs = 0;
  int saturated = 0;

  // STIMULUS
  // Full-scale samples half of the time, so that the outputs saturate too,
  // random phases with their extremes, and random takes, emits and clears.
  initial begin
    #1 rst_n = 1'b0;
    #20 rst_n = 1'b1;
    for (int cycle = 0; cycle < 60000; cycle++) begin
      push = ($urandom % 3) != 0;
      push_data = (($urandom % 2) == 0) ? 8'($urandom) : 8'(($urandom % 2) ? 127 : -128);
      take = (queue_count[1] != 0) && (($urandom % 2) == 0);
      emit = ($urandom % 2) == 0;
      case ($urandom % 8)
        0: mu = 8'd0;
        1: mu = 8'd255;
        default: mu = 8'($urandom);
      endcase
      clear = ($urandom % 2000) == 0;
      if (($urandom % 10000) == 0) begin
        rst_n = 1'b0;
      end
      @(negedge clk);
      rst_n = 1'b1;
      outputs += int'(y_valid[1]);
      saturated += int'(y_valid[1] && (y[1] == 8'sd127 || y[1] == -8'sd128));
      if ({queue_count[0], window_full[0], y_valid[0], y[0], busy[0]}
          !== {queue_count[1], window_full[1], y_valid[1], y[1], busy[1]}) begin
        mismatches++;
        if (mismatches <= 5) begin
          $display("MISMATCH cycle %0d: y %0d/%0d y_valid %b/%b (revision/release 1.0)",
                   cycle, y[0], y[1], y_valid[0], y_valid[1]);
        end
      end
    end
    if (mismatches == 0 && outputs > 10000 && saturated > 100) begin
      $display("PASS farrow_compare: %0d outputs, %0d saturated, 0 mismatches", outputs, saturated);
    end else begin
      $display("FAIL farrow_compare: %0d outputs, %0d saturated, %0d mismatches", outputs, saturated, mismatches);
    end
    $finish;
  end

endmodule
