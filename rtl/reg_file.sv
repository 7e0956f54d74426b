// Core-domain configuration and status registers.
module reg_file #(
  parameter int EQ_TAPS = 12
) (
  input  logic        clk,               // core_clk
  input  logic        rst_n,             // core reset, synchronized

  // REQUESTS from reg_bridge
  input  logic        req,
  input  logic        req_write,
  input  logic [7:0]  req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic [31:0] rdata,

  // CONTROL
  output logic        read_gate,
  output logic        write_gate,
  output logic        adapt_enable,
  output logic [15:0] write_words,
  output logic [1:0]  zone,
  output logic [11:0] loop_config,

  // READ PATH STATUS
  input  logic        read_active,
  input  logic        read_done_pulse,
  input  logic [31:0] sample_count,
  input  logic [31:0] adc_cycles,
  input  logic [31:0] timing_integrator,
  input  logic [15:0] gain,
  input  logic [15:0] offset,
  input  logic        tx_overflow_pulse,
  input  logic        sample_overflow,   // level from the channel domain, synchronized

  // WRITE PATH STATUS
  input  logic        write_active,
  input  logic        write_done_pulse,
  input  logic        write_underrun_pulse,
  input  logic        write_reset_pulse,

  // BANDS AND TAPS
  output logic        band_load,
  output logic        band_store,
  output logic [5:0]  band,
  input  logic        band_busy,
  input  logic        band_refused_pulse,
  output logic        tap_req,
  output logic        tap_req_write,
  output logic [3:0]  tap_req_index,
  output logic [15:0] tap_req_wdata,
  input  logic        tap_ack,
  input  logic        tap_refused,
  input  logic [15:0] tap_req_rdata,

  // MEMORY ACCESS, memories 0 to 3 to band_control, 4 to 6 to write_path
  output logic        mem_req,
  output logic        mem_write,
  output logic [2:0]  mem_sel,
  output logic [7:0]  mem_addr,
  output logic [31:0] mem_wdata,
  input  logic        mem_ack,
  input  logic        mem_refused,
  input  logic [31:0] mem_rdata,

  // MBIST
  output logic        mbist_start,       // one cycle
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic        mbist_refused,
  input  logic        mbist_pass,
  input  logic [10:0] mbist_fail,
  input  logic [7:0]  mbist_fail_addr [11],
  input  logic [10:0] mbist_fail_valid
);

endmodule
