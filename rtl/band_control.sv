// Band load and store between the equalizer taps and the coefficient SRAMs, and register access to them.
module band_control (
  input  logic        clk,               // core_clk
  input  logic        rst_n,

  // COMMANDS from reg_file
  input  logic        band_load,         // one cycle
  input  logic        band_store,        // one cycle
  input  logic [5:0]  band,
  input  logic        read_busy,         // read_gate or read_active
  input  logic        mbist_active,
  output logic        band_busy,
  output logic        band_refused_pulse,

  // TAP REGISTER ACCESS from reg_file
  input  logic        tap_req,
  input  logic        tap_req_write,
  input  logic [3:0]  tap_req_index,
  input  logic [15:0] tap_req_wdata,
  output logic        tap_ack,
  output logic        tap_refused,
  output logic [15:0] tap_req_rdata,

  // MEMORY REGISTER ACCESS to memories 0 to 3
  input  logic        mem_req,
  input  logic        mem_write,
  input  logic [1:0]  mem_ram,
  input  logic [7:0]  mem_addr,
  input  logic [31:0] mem_wdata,
  output logic        mem_ack,
  output logic        mem_refused,
  output logic [31:0] mem_rdata,

  // TAP PORT of read_path
  output logic        tap_write,
  output logic [3:0]  tap_index,
  output logic [15:0] tap_wdata,
  input  logic [15:0] tap_rdata,

  // COEFFICIENT SRAMS, functional ports
  output logic [3:0]  coef_read,
  output logic [3:0]  coef_write,
  output logic [7:0]  coef_addr,
  output logic [31:0] coef_wdata,
  input  logic [31:0] coef_rdata [4]
);

endmodule
