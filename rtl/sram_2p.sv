// Dual-port 256x32 SRAM with a clock gate, tied delay pin and read register on each port.
module sram_2p (
  input  logic        scan_en,

  // PORT A
  input  logic        a_clk,
  input  logic        a_rst_n,
  input  logic        a_read,
  input  logic        a_write,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_wdata,
  output logic [31:0] a_rdata,           // registered, valid two cycles after a_read
  input  logic        a_bist_en,

  // PORT B
  input  logic        b_clk,
  input  logic        b_rst_n,
  input  logic        b_read,
  input  logic        b_write,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_wdata,
  output logic [31:0] b_rdata,           // registered, valid two cycles after b_read
  input  logic        b_bist_en,

  // BIST BUS, shared by both ports
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_wdata
);

  logic        a_access;
  logic        a_bist_access;
  logic        a_capture;
  logic        a_ram_clk;
  logic [31:0] a_dout;
  logic        a_bist_en_q;
  logic        a_any_access_q;
  logic        b_access;
  logic        b_bist_access;
  logic        b_capture;
  logic        b_ram_clk;
  logic [31:0] b_dout;
  logic        b_bist_en_q;
  logic        b_any_access_q;

  assign a_access      = !a_bist_en && (a_read || a_write);
  assign a_bist_access = a_bist_en && (bist_read || bist_write);
  assign b_access      = !b_bist_en && (b_read || b_write);
  assign b_bist_access = b_bist_en && (bist_read || bist_write);

  // PORT A CLOCK
  always_ff @(posedge a_clk or negedge a_rst_n) begin
    if (!a_rst_n) begin
      a_capture <= 1'b0;
    end else begin
      a_capture <= (a_access && a_read) || (a_bist_access && bist_read);
    end
  end

  clock_gate u_gate_a (
    .clk        (a_clk),
    .enable     (a_access || a_bist_access || a_capture),
    .test_enable(scan_en),
    .gated_clk  (a_ram_clk)
  );

  // PORT B CLOCK
  always_ff @(posedge b_clk or negedge b_rst_n) begin
    if (!b_rst_n) begin
      b_capture <= 1'b0;
    end else begin
      b_capture <= (b_access && b_read) || (b_bist_access && bist_read);
    end
  end

  clock_gate u_gate_b (
    .clk        (b_clk),
    .enable     (b_access || b_bist_access || b_capture),
    .test_enable(scan_en),
    .gated_clk  (b_ram_clk)
  );

  RM_IHPSG13_2P_256x32_c2_bm_bist u_ram (
    .A_CLK      (a_ram_clk),
    .A_MEN      (a_access),
    .A_WEN      (a_write),
    .A_REN      (a_read),
    .A_ADDR     (a_addr),
    .A_DIN      (a_wdata),
    .A_DLY      (1'b1),
    .A_DOUT     (a_dout),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (a_ram_clk),
    .A_BIST_EN  (a_bist_en),
    .A_BIST_MEN (a_bist_access),
    .A_BIST_WEN (bist_write),
    .A_BIST_REN (bist_read),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN (bist_wdata),
    .A_BIST_BM  ({32{1'b1}}),
    .B_CLK      (b_ram_clk),
    .B_MEN      (b_access),
    .B_WEN      (b_write),
    .B_REN      (b_read),
    .B_ADDR     (b_addr),
    .B_DIN      (b_wdata),
    .B_DLY      (1'b1),
    .B_DOUT     (b_dout),
    .B_BM       ({32{1'b1}}),
    .B_BIST_CLK (b_ram_clk),
    .B_BIST_EN  (b_bist_en),
    .B_BIST_MEN (b_bist_access),
    .B_BIST_WEN (bist_write),
    .B_BIST_REN (bist_read),
    .B_BIST_ADDR(bist_addr),
    .B_BIST_DIN (bist_wdata),
    .B_BIST_BM  ({32{1'b1}})
  );

  // READ REGISTERS
  always_ff @(posedge a_ram_clk or negedge a_rst_n) begin
    if (!a_rst_n) begin
      a_rdata <= '0;
    end else begin
      a_rdata <= a_dout;
    end
  end

  always_ff @(posedge b_ram_clk or negedge b_rst_n) begin
    if (!b_rst_n) begin
      b_rdata <= '0;
    end else begin
      b_rdata <= b_dout;
    end
  end

  // CHECKS
  always_ff @(posedge a_clk or negedge a_rst_n) begin
    if (!a_rst_n) begin
      a_bist_en_q    <= 1'b0;
      a_any_access_q <= 1'b0;
    end else begin
      a_bist_en_q    <= a_bist_en;
      a_any_access_q <= a_access || a_bist_access;
    end
  end

  always_ff @(posedge b_clk or negedge b_rst_n) begin
    if (!b_rst_n) begin
      b_bist_en_q    <= 1'b0;
      b_any_access_q <= 1'b0;
    end else begin
      b_bist_en_q    <= b_bist_en;
      b_any_access_q <= b_access || b_bist_access;
    end
  end

  always @(posedge a_clk) begin
    if (a_rst_n) begin
      assert (!a_access || a_read || a_write);
      assert (!a_bist_access || bist_read || bist_write);
      assert ((a_bist_en == a_bist_en_q) || !(a_access || a_bist_access || a_any_access_q));
    end
  end

  always @(posedge b_clk) begin
    if (b_rst_n) begin
      assert (!b_access || b_read || b_write);
      assert (!b_bist_access || bist_read || bist_write);
      assert ((b_bist_en == b_bist_en_q) || !(b_access || b_bist_access || b_any_access_q));
    end
  end

endmodule
