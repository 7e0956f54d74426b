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

endmodule
