// Laser output stage: laser FIFO read side, output registers and the idle word.
module laser_out (
  input  logic        clk,               // adc_clk, never gated
  input  logic        rst_n,             // channel or core reset, synchronized
  input  logic        write_gate_sync,   // write gate synchronized to adc_clk
  input  logic        fifo_valid,
  input  logic [11:0] fifo_data,         // {last, level[1:0], trail[3:0], lead[3:0], gate}
  output logic        fifo_pop,
  input  logic [3:0]  fifo_level,        // words in the laser FIFO, channel view
  output logic        finished,          // level, last word sent or underrun, until write_gate_sync falls
  output logic        underrun,          // level, until write_gate_sync falls
  output logic        laser_gate,
  output logic [3:0]  laser_lead,
  output logic [3:0]  laser_trail,
  output logic [1:0]  laser_level
);

  localparam logic [3:0] START_LEVEL = 4'd4;

  logic sending;
  logic start;
  logic send;
  logic last_word;

  assign start = write_gate_sync && !sending && !finished
              && (fifo_level >= START_LEVEL || (fifo_valid && fifo_data[11]));
  assign send = write_gate_sync && (start || (sending && fifo_valid));
  assign last_word = send && fifo_data[11];

  // Outside a write the FIFO is drained without sending, so the core side sees it empty.
  assign fifo_pop = send || !write_gate_sync || finished;

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending  <= 1'b0;
      finished <= 1'b0;
      underrun <= 1'b0;
    end else if (!write_gate_sync) begin
      sending  <= 1'b0;
      finished <= 1'b0;
      underrun <= 1'b0;
    end else if (sending && !fifo_valid) begin
      sending  <= 1'b0;
      finished <= 1'b1;
      underrun <= 1'b1;
    end else if (last_word) begin
      sending  <= 1'b0;
      finished <= 1'b1;
    end else if (start) begin
      sending  <= 1'b1;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      laser_gate  <= 1'b0;
      laser_lead  <= '0;
      laser_trail <= '0;
      laser_level <= '0;
    end else if (send) begin
      laser_gate  <= fifo_data[0];
      laser_lead  <= fifo_data[4:1];
      laser_trail <= fifo_data[8:5];
      laser_level <= fifo_data[10:9];
    end else begin
      laser_gate  <= 1'b0;
      laser_lead  <= '0;
      laser_trail <= '0;
      laser_level <= '0;
    end
  end

endmodule
