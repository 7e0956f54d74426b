// Host link: packet framing on both byte links, host-domain registers and FIFO host ports.
module host_link (
  input  logic        clk,               // host_clk
  input  logic        rst_n,             // host reset, synchronized
  input  logic        core_in_reset,     // core domain reset, synchronized to host_clk

  // PINS
  input  logic [7:0]  rx_data,
  input  logic        rx_valid,
  output logic        rx_ready,
  output logic [7:0]  tx_data,
  output logic        tx_valid,
  input  logic        tx_ready,

  // RECEIVE FIFO, host side
  output logic        rxf_wr_valid,
  output logic [31:0] rxf_wr_data,
  input  logic [8:0]  rxf_free_words,
  input  logic        rxf_blocked,

  // TRANSMIT FIFO, host side
  input  logic        txf_item_valid,
  input  logic        txf_item_end,
  input  logic [31:0] txf_item_data,
  output logic        txf_item_ready,

  // REGISTER REQUESTS to the core
  output logic        req_valid,         // level until req_done
  output logic        req_write,
  output logic [7:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        req_done,          // one cycle
  input  logic [31:0] req_rdata
);

endmodule
