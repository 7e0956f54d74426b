// Flop-based dual-clock FIFO with Gray pointers.
module async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 3
) (
  input  logic                wr_clk,
  input  logic                wr_rst_n,
  input  logic                scan_en,
  input  logic                wr_valid,
  input  logic [WIDTH-1:0]    wr_data,
  output logic                wr_full,
  output logic                wr_empty,          // read side has taken every word, write view

  input  logic                rd_clk,
  input  logic                rd_rst_n,
  output logic                rd_valid,
  output logic [WIDTH-1:0]    rd_data,
  input  logic                rd_pop,
  output logic [DEPTH_LOG2:0] rd_level           // words held, read view
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam logic [DEPTH_LOG2:0] FULL_MASK = {2'b11, {(DEPTH_LOG2 - 1){1'b0}}};

  logic [WIDTH-1:0]    storage [DEPTH];
  logic [DEPTH_LOG2:0] wr_bin;
  logic [DEPTH_LOG2:0] wr_gray;
  logic [DEPTH_LOG2:0] wr_bin_next;
  logic [DEPTH_LOG2:0] rd_gray_at_wr;
  logic                push;
  logic                wr_pointer_clk;
  logic [DEPTH_LOG2:0] rd_bin;
  logic [DEPTH_LOG2:0] rd_gray;
  logic [DEPTH_LOG2:0] rd_bin_next;
  logic [DEPTH_LOG2:0] wr_gray_at_rd;
  logic [DEPTH_LOG2:0] wr_bin_at_rd;
  logic                pop;
  logic                rd_pointer_clk;

  // WRITE SIDE
  assign wr_full = wr_gray == (rd_gray_at_wr ^ FULL_MASK);
  assign wr_empty = wr_gray == rd_gray_at_wr;
  assign push = wr_valid && !wr_full;
  assign wr_bin_next = wr_bin + 1'b1;

  clock_gate u_wr_pointer_gate (
    .clk        (wr_clk),
    .enable     (push),
    .test_enable(scan_en),
    .gated_clk  (wr_pointer_clk)
  );

  always_ff @(posedge wr_pointer_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;

    clock_gate u_entry_gate (
      .clk        (wr_clk),
      .enable     (push && wr_bin[DEPTH_LOG2-1:0] == entry),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge wr_rst_n) begin
      if (!wr_rst_n) begin
        entry_data <= '0;
      end else begin
        entry_data <= wr_data;
      end
    end

    assign storage[entry] = entry_data;
  end

  sync_vector #(
    .WIDTH(DEPTH_LOG2 + 1)
  ) u_rd_to_wr (
    .clk  (wr_clk),
    .rst_n(wr_rst_n),
    .d    (rd_gray),
    .q    (rd_gray_at_wr)
  );

  sync_vector #(
    .WIDTH(DEPTH_LOG2 + 1)
  ) u_wr_to_rd (
    .clk  (rd_clk),
    .rst_n(rd_rst_n),
    .d    (wr_gray),
    .q    (wr_gray_at_rd)
  );

  // READ SIDE
  assign rd_valid = rd_gray != wr_gray_at_rd;
  assign rd_data = storage[rd_bin[DEPTH_LOG2-1:0]];
  assign pop = rd_pop && rd_valid;
  assign rd_bin_next = rd_bin + 1'b1;

  always_comb begin
    wr_bin_at_rd[DEPTH_LOG2] = wr_gray_at_rd[DEPTH_LOG2];
    for (int bit_index = DEPTH_LOG2 - 1; bit_index >= 0; bit_index--) begin
      wr_bin_at_rd[bit_index] = wr_bin_at_rd[bit_index+1] ^ wr_gray_at_rd[bit_index];
    end
  end

  assign rd_level = wr_bin_at_rd - rd_bin;

  clock_gate u_rd_pointer_gate (
    .clk        (rd_clk),
    .enable     (pop),
    .test_enable(scan_en),
    .gated_clk  (rd_pointer_clk)
  );

  always_ff @(posedge rd_pointer_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

endmodule
