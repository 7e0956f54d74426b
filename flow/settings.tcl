# DIE AND CORE
# The core origin sits on a multiple of 30.24 um, so the rows (0.48 x 3.78 um
# sites) and the routing tracks (0.48 x 0.42 um) share one grid.
set core_size 1512.0
set core_origin 362.88
set die_size [expr {2 * $core_origin + $core_size}]
set site_name CoreSite

# Cells and macros over the core once placed. The tree and repair after
# placement bring it to the routed 52%.
set max_placed_utilization 0.50

# PAD RING
set io_length 180.0
set io_width 80.0
set io_bondpad 70.0
set io_sealring_offset 70.0

# Pads of each side in order, south and north from west to east, east and
# west from south to north. A signal pad is named by its port, a supply pad
# by its instance.
set pad_sides {
  south {
    core_clk rst_core_n u_pad_s_vdd u_pad_s_vss host_clk rst_host_n
    host_rx_data[0] host_rx_data[1] host_rx_data[2] host_rx_data[3]
    host_rx_data[4] host_rx_data[5] host_rx_data[6] host_rx_data[7]
    host_rx_valid host_rx_ready host_tx_ready
    u_pad_s_iovdd u_pad_s_iovss
  }
  east {
    u_pad_e_iovss u_pad_e_vss
    laser_level[1] laser_level[0]
    laser_trail[3] laser_trail[2] laser_trail[1] laser_trail[0]
    laser_lead[3] laser_lead[2] laser_lead[1] laser_lead[0]
    laser_gate laser_clk
    u_pad_e_vdd u_pad_e_iovdd
  }
  north {
    u_pad_n_iovss u_pad_n_vss rst_chan_n
    adc_data[7] adc_data[6] adc_data[5] adc_data[4] adc_clk
    adc_data[3] adc_data[2] adc_data[1] adc_data[0]
    u_pad_n_vdd u_pad_n_iovdd
  }
  west {
    host_tx_data[0] host_tx_data[1] host_tx_data[2] host_tx_data[3]
    host_tx_data[4] host_tx_data[5] host_tx_data[6] host_tx_data[7]
    host_tx_valid u_pad_w_vdd u_pad_w_vss
    scan_en test_mode scan_in[0] scan_in[1] scan_in[2]
    scan_out[0] scan_out[1] scan_out[2]
  }
}

# MACROS
# Instance, core edge, orientation, and the lower-left corner of the placed
# box in core coordinates. Every SRAM has its pins on the bottom edge of its
# LEF, so the orientation turns that edge toward the core centre.
set macro_halo 40.0
set macro_plan {
  u_tx_fifo_ram    west  R90  0.0 300.0
  u_coef_ram[3]    west  R90  0.0 1083.0
  u_pulse_ram[0]   east  R270 -  160.0
  u_pulse_ram[1]   east  R270 -  621.6
  u_pulse_ram[2]   east  R270 -  1083.2
  u_rx_fifo_ram    south MX   300.0 0.0
  u_coef_ram[2]    south MX   1083.0 0.0
  u_coef_ram[0]    north R0   276.0 -
  u_coef_ram[1]    north R0   819.4 -
}

# Boxes in core coordinates that no macro may enter: the clock trunk runs from
# core_clk at the south-west corner to the core centre.
set macro_free {
  {0.0 0.0 300.0 300.0}
  {150.0 150.0 906.0 906.0}
}

# ROUTING
set signal_layers {Metal1 Metal5}
set track_pitch {0.48 0.42}
