// Single-port 256x32 SRAM with its clock gate, tied delay pin and read register.
module sram_1p (
  input  logic        clk,               // core_clk
  input  logic        rst_n,
  input  logic        scan_en,

  // FUNCTIONAL PORT
  input  logic        read,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,             // registered, valid two cycles after read

  // BIST PORT
  input  logic        bist_en,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_wdata
);

  logic        access;
  logic        bist_access;
  logic        capture;
  logic        ram_clk;
  logic [31:0] ram_dout;
  logic        bist_en_q;
  logic        any_access_q;

  assign access      = !bist_en && (read || write);
  assign bist_access = bist_en && (bist_read || bist_write);

  // read register loads in the cycle after a read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= 1'b0;
    end else begin
      capture <= (access && read) || (bist_access && bist_read);
    end
  end

  clock_gate u_gate (
    .clk        (clk),
    .enable     (access || bist_access || capture),
    .test_enable(scan_en),
    .gated_clk  (ram_clk)
  );

  RM_IHPSG13_1P_256x32_c2_bm_bist u_ram (
    .A_CLK      (ram_clk),
    .A_MEN      (access),
    .A_WEN      (write),
    .A_REN      (read),
    .A_ADDR     (addr),
    .A_DIN      (wdata),
    .A_DLY      (1'b1),
    .A_DOUT     (ram_dout),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (ram_clk),
    .A_BIST_EN  (bist_en),
    .A_BIST_MEN (bist_access),
    .A_BIST_WEN (bist_write),
    .A_BIST_REN (bist_read),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN (bist_wdata),
    .A_BIST_BM  ({32{1'b1}})
  );

  // READ REGISTER
  always_ff @(posedge ram_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= ram_dout;
    end
  end

  // CHECKS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q    <= 1'b0;
      any_access_q <= 1'b0;
    end else begin
      bist_en_q    <= bist_en;
      any_access_q <= access || bist_access;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!access || read || write);
      assert (!bist_access || bist_read || bist_write);
      assert ((bist_en == bist_en_q) || !(access || bist_access || any_access_q));
    end
  end

endmodule
