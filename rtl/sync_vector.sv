// Two-stage synchronizer for a Gray-coded bus, one sync_bit per bit.
module sync_vector #(
  parameter int WIDTH = 9,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    sync_bit #(
      .RESET_VALUE(RESET_VALUE[i])
    ) u_sync (
      .clk  (clk),
      .rst_n(rst_n),
      .d    (d[i]),
      .q    (q[i])
    );
  end

endmodule
