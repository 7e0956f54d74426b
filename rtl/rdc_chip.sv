// Chip top: pad ring and the core.
module rdc_chip (
  input  wire       adc_clk,
  input  wire [7:0] adc_data,
  input  wire       rst_chan_n,
  output wire       laser_clk,
  output wire       laser_gate,
  output wire [3:0] laser_lead,
  output wire [3:0] laser_trail,
  output wire [1:0] laser_level,
  input  wire       core_clk,
  input  wire       rst_core_n,
  input  wire       host_clk,
  input  wire       rst_host_n,
  input  wire [7:0] host_rx_data,
  input  wire       host_rx_valid,
  output wire       host_rx_ready,
  input  wire       host_tx_ready,
  output wire [7:0] host_tx_data,
  output wire       host_tx_valid,
  input  wire       scan_en,
  input  wire       test_mode,
  input  wire [2:0] scan_in,
  output wire [2:0] scan_out
);

  wire       adc_clk_core;
  wire [7:0] adc_data_core;
  wire       rst_chan_n_core;
  wire       laser_clk_core;
  wire       laser_gate_core;
  wire [3:0] laser_lead_core;
  wire [3:0] laser_trail_core;
  wire [1:0] laser_level_core;
  wire       core_clk_core;
  wire       rst_core_n_core;
  wire       host_clk_core;
  wire       rst_host_n_core;
  wire [7:0] host_rx_data_core;
  wire       host_rx_valid_core;
  wire       host_rx_ready_core;
  wire       host_tx_ready_core;
  wire [7:0] host_tx_data_core;
  wire       host_tx_valid_core;
  wire       scan_en_core;
  wire       test_mode_core;
  wire [2:0] scan_in_core;
  wire [2:0] scan_out_core;

  // NORTH SIDE
  sg13g2_IOPadIn u_pad_n_adc_clk (.pad(adc_clk), .p2c(adc_clk_core));
  sg13g2_IOPadIn u_pad_n_adc_data_7 (.pad(adc_data[7]), .p2c(adc_data_core[7]));
  sg13g2_IOPadIn u_pad_n_adc_data_6 (.pad(adc_data[6]), .p2c(adc_data_core[6]));
  sg13g2_IOPadIn u_pad_n_adc_data_5 (.pad(adc_data[5]), .p2c(adc_data_core[5]));
  sg13g2_IOPadIn u_pad_n_adc_data_4 (.pad(adc_data[4]), .p2c(adc_data_core[4]));
  sg13g2_IOPadIn u_pad_n_adc_data_3 (.pad(adc_data[3]), .p2c(adc_data_core[3]));
  sg13g2_IOPadIn u_pad_n_adc_data_2 (.pad(adc_data[2]), .p2c(adc_data_core[2]));
  sg13g2_IOPadIn u_pad_n_adc_data_1 (.pad(adc_data[1]), .p2c(adc_data_core[1]));
  sg13g2_IOPadIn u_pad_n_adc_data_0 (.pad(adc_data[0]), .p2c(adc_data_core[0]));
  sg13g2_IOPadIn u_pad_n_rst_chan_n (.pad(rst_chan_n), .p2c(rst_chan_n_core));
  sg13g2_IOPadIn u_pad_n_rst_core_n (.pad(rst_core_n), .p2c(rst_core_n_core));
  (* keep *)
  sg13g2_IOPadVdd u_pad_n_vdd ();
  (* keep *)
  sg13g2_IOPadVss u_pad_n_vss ();
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_n_iovdd ();
  (* keep *)
  sg13g2_IOPadIOVss u_pad_n_iovss ();

  // EAST SIDE
  sg13g2_IOPadOut16mA u_pad_e_laser_clk (.c2p(laser_clk_core), .pad(laser_clk));
  sg13g2_IOPadOut16mA u_pad_e_laser_gate (.c2p(laser_gate_core), .pad(laser_gate));
  sg13g2_IOPadOut16mA u_pad_e_laser_lead_3 (.c2p(laser_lead_core[3]), .pad(laser_lead[3]));
  sg13g2_IOPadOut16mA u_pad_e_laser_lead_2 (.c2p(laser_lead_core[2]), .pad(laser_lead[2]));
  sg13g2_IOPadOut16mA u_pad_e_laser_lead_1 (.c2p(laser_lead_core[1]), .pad(laser_lead[1]));
  sg13g2_IOPadOut16mA u_pad_e_laser_lead_0 (.c2p(laser_lead_core[0]), .pad(laser_lead[0]));
  sg13g2_IOPadOut16mA u_pad_e_laser_trail_3 (.c2p(laser_trail_core[3]), .pad(laser_trail[3]));
  sg13g2_IOPadOut16mA u_pad_e_laser_trail_2 (.c2p(laser_trail_core[2]), .pad(laser_trail[2]));
  sg13g2_IOPadOut16mA u_pad_e_laser_trail_1 (.c2p(laser_trail_core[1]), .pad(laser_trail[1]));
  sg13g2_IOPadOut16mA u_pad_e_laser_trail_0 (.c2p(laser_trail_core[0]), .pad(laser_trail[0]));
  sg13g2_IOPadOut16mA u_pad_e_laser_level_1 (.c2p(laser_level_core[1]), .pad(laser_level[1]));
  sg13g2_IOPadOut16mA u_pad_e_laser_level_0 (.c2p(laser_level_core[0]), .pad(laser_level[0]));
  (* keep *)
  sg13g2_IOPadVdd u_pad_e_vdd ();
  (* keep *)
  sg13g2_IOPadVss u_pad_e_vss ();
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_e_iovdd_0 ();
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_e_iovdd_1 ();
  (* keep *)
  sg13g2_IOPadIOVss u_pad_e_iovss ();

  // SOUTH SIDE
  sg13g2_IOPadIn u_pad_s_core_clk (.pad(core_clk), .p2c(core_clk_core));
  sg13g2_IOPadIn u_pad_s_host_clk (.pad(host_clk), .p2c(host_clk_core));
  sg13g2_IOPadIn u_pad_s_rst_host_n (.pad(rst_host_n), .p2c(rst_host_n_core));
  sg13g2_IOPadIn u_pad_s_host_rx_data_7 (.pad(host_rx_data[7]), .p2c(host_rx_data_core[7]));
  sg13g2_IOPadIn u_pad_s_host_rx_data_6 (.pad(host_rx_data[6]), .p2c(host_rx_data_core[6]));
  sg13g2_IOPadIn u_pad_s_host_rx_data_5 (.pad(host_rx_data[5]), .p2c(host_rx_data_core[5]));
  sg13g2_IOPadIn u_pad_s_host_rx_data_4 (.pad(host_rx_data[4]), .p2c(host_rx_data_core[4]));
  sg13g2_IOPadIn u_pad_s_host_rx_data_3 (.pad(host_rx_data[3]), .p2c(host_rx_data_core[3]));
  sg13g2_IOPadIn u_pad_s_host_rx_data_2 (.pad(host_rx_data[2]), .p2c(host_rx_data_core[2]));
  sg13g2_IOPadIn u_pad_s_host_rx_data_1 (.pad(host_rx_data[1]), .p2c(host_rx_data_core[1]));
  sg13g2_IOPadIn u_pad_s_host_rx_data_0 (.pad(host_rx_data[0]), .p2c(host_rx_data_core[0]));
  sg13g2_IOPadIn u_pad_s_host_rx_valid (.pad(host_rx_valid), .p2c(host_rx_valid_core));
  sg13g2_IOPadOut16mA u_pad_s_host_rx_ready (.c2p(host_rx_ready_core), .pad(host_rx_ready));
  sg13g2_IOPadIn u_pad_s_host_tx_ready (.pad(host_tx_ready), .p2c(host_tx_ready_core));
  sg13g2_IOPadOut16mA u_pad_s_host_tx_valid (.c2p(host_tx_valid_core), .pad(host_tx_valid));
  (* keep *)
  sg13g2_IOPadVdd u_pad_s_vdd ();
  (* keep *)
  sg13g2_IOPadVss u_pad_s_vss ();
  (* keep *)
  sg13g2_IOPadIOVss u_pad_s_iovss ();

  // WEST SIDE
  sg13g2_IOPadOut16mA u_pad_w_host_tx_data_7 (.c2p(host_tx_data_core[7]), .pad(host_tx_data[7]));
  sg13g2_IOPadOut16mA u_pad_w_host_tx_data_6 (.c2p(host_tx_data_core[6]), .pad(host_tx_data[6]));
  sg13g2_IOPadOut16mA u_pad_w_host_tx_data_5 (.c2p(host_tx_data_core[5]), .pad(host_tx_data[5]));
  sg13g2_IOPadOut16mA u_pad_w_host_tx_data_4 (.c2p(host_tx_data_core[4]), .pad(host_tx_data[4]));
  sg13g2_IOPadOut16mA u_pad_w_host_tx_data_3 (.c2p(host_tx_data_core[3]), .pad(host_tx_data[3]));
  sg13g2_IOPadOut16mA u_pad_w_host_tx_data_2 (.c2p(host_tx_data_core[2]), .pad(host_tx_data[2]));
  sg13g2_IOPadOut16mA u_pad_w_host_tx_data_1 (.c2p(host_tx_data_core[1]), .pad(host_tx_data[1]));
  sg13g2_IOPadOut16mA u_pad_w_host_tx_data_0 (.c2p(host_tx_data_core[0]), .pad(host_tx_data[0]));
  sg13g2_IOPadIn u_pad_w_scan_en (.pad(scan_en), .p2c(scan_en_core));
  sg13g2_IOPadIn u_pad_w_test_mode (.pad(test_mode), .p2c(test_mode_core));
  // scan inputs have no load until the chains are stitched
  (* keep *)
  sg13g2_IOPadIn u_pad_w_scan_in_2 (.pad(scan_in[2]), .p2c(scan_in_core[2]));
  (* keep *)
  sg13g2_IOPadIn u_pad_w_scan_in_1 (.pad(scan_in[1]), .p2c(scan_in_core[1]));
  (* keep *)
  sg13g2_IOPadIn u_pad_w_scan_in_0 (.pad(scan_in[0]), .p2c(scan_in_core[0]));
  sg13g2_IOPadOut16mA u_pad_w_scan_out_2 (.c2p(scan_out_core[2]), .pad(scan_out[2]));
  sg13g2_IOPadOut16mA u_pad_w_scan_out_1 (.c2p(scan_out_core[1]), .pad(scan_out[1]));
  sg13g2_IOPadOut16mA u_pad_w_scan_out_0 (.c2p(scan_out_core[0]), .pad(scan_out[0]));
  (* keep *)
  sg13g2_IOPadVdd u_pad_w_vdd ();
  (* keep *)
  sg13g2_IOPadVss u_pad_w_vss ();

  // CORE
  rdc_core u_core (
    .core_clk      (core_clk_core),
    .adc_clk       (adc_clk_core),
    .host_clk      (host_clk_core),
    .rst_core_n    (rst_core_n_core),
    .rst_chan_n    (rst_chan_n_core),
    .rst_host_n    (rst_host_n_core),
    .adc_data      (adc_data_core),
    .laser_clk     (laser_clk_core),
    .laser_gate    (laser_gate_core),
    .laser_lead    (laser_lead_core),
    .laser_trail   (laser_trail_core),
    .laser_level   (laser_level_core),
    .host_rx_data  (host_rx_data_core),
    .host_rx_valid (host_rx_valid_core),
    .host_rx_ready (host_rx_ready_core),
    .host_tx_data  (host_tx_data_core),
    .host_tx_valid (host_tx_valid_core),
    .host_tx_ready (host_tx_ready_core),
    .scan_en       (scan_en_core),
    .test_mode     (test_mode_core),
    .scan_in       (scan_in_core),
    .scan_out      (scan_out_core)
  );

endmodule
