# DIE AND CORE
# The core origin sits on a multiple of 30.24 um, so the rows (0.48 x 3.78 um
# sites) and the routing tracks (0.48 x 0.42 um) share one grid. The core is
# fixed at the largest size on that grid under the die goal, and is not
# re-sized as the cell area moves.
set core_size 1391.04
set core_origin 362.88
set die_size [expr {2 * $core_origin + $core_size}]
set site_name CoreSite

# Cells and macros over the core: at most this much once placed, since the
# tree and repair add more, and at least the routed figure once finished.
set max_placed_utilization 0.54
set min_routed_utilization 0.52

# PAD RING
set io_length 180.0
set io_width 80.0
set io_bondpad 70.0
set io_sealring_offset 70.0

# Pads of each side in order, south and north from west to east, east and
# west from south to north. A signal pad is named by its port, a supply pad
# by its instance. The south VDD and VSS pads face u_rx_fifo_ram, and the
# north ones the top pulse-strategy SRAM.
set pad_sides {
  south {
    core_clk u_pad_s_iovss host_clk rst_host_n
    host_rx_data[0] host_rx_data[1] host_rx_data[2] host_rx_data[3]
    host_rx_data[4] host_rx_data[5] u_pad_s_vdd u_pad_s_vss
    host_rx_data[6] host_rx_data[7] host_rx_valid host_rx_ready
    host_tx_ready host_tx_valid
  }
  east {
    u_pad_e_vss u_pad_e_iovdd_0
    laser_level[1] laser_level[0]
    laser_trail[3] laser_trail[2] laser_trail[1] laser_trail[0]
    u_pad_e_iovss
    laser_lead[3] laser_lead[2] laser_lead[1] laser_lead[0]
    laser_gate laser_clk
    u_pad_e_iovdd_1 u_pad_e_vdd
  }
  north {
    u_pad_n_iovdd u_pad_n_iovss rst_core_n
    adc_data[7] adc_data[6] adc_data[5] adc_data[4] adc_clk
    adc_data[3] adc_data[2] adc_data[1] adc_data[0]
    rst_chan_n u_pad_n_vdd u_pad_n_vss
  }
  west {
    u_pad_w_vdd u_pad_w_vss scan_en test_mode
    scan_in[0] scan_in[1] scan_in[2] scan_out[0] scan_out[1] scan_out[2]
    host_tx_data[0] host_tx_data[1] host_tx_data[2] host_tx_data[3]
    host_tx_data[4] host_tx_data[5] host_tx_data[6] host_tx_data[7]
  }
}

# Signal pads of the south and west sides whose wire must turn along the
# core edge before it can enter, with the longest turn in um. The two at the
# south-east end face the foot of the pulse-strategy column and run west
# beneath u_pulse_ram[0].
set pad_jogs {
  host_tx_ready 30.0
  host_tx_valid 110.0
}

# MACROS
# Instance, core edge (or inside), orientation, the lower-left corner of the
# placed box in core coordinates, and the side that its pins face. Every SRAM
# has its pins on the bottom edge of its LEF. A coordinate given as "-" puts
# the macro flush with the far core edge.
set macro_halo 40.0
set macro_plan {
  u_pulse_ram[0]   east   R270 -      61.12   west
  u_pulse_ram[1]   east   R270 -      517.76  west
  u_pulse_ram[2]   east   R270 -      974.40  west
  u_tx_fifo_ram    west   R90  0.0    -       east
  u_rx_fifo_ram    south  R90  791.0  0.0     east
  u_coef_ram[0]    north  R0   176.97 -       south
  u_coef_ram[1]    north  R0   815.62 -       south
  u_coef_ram[2]    inside R0   800.0  800.0   south
  u_coef_ram[3]    inside MX   800.0  928.78  north
}

# Pairs that stand back to back, closer than a halo, with no pins between.
set macro_pairs {
  {u_coef_ram[2] u_coef_ram[3]}
}

# Boxes in core coordinates that no macro may enter: core_clk enters at the
# south-west corner, and its trunk runs on the diagonal to the core centre.
set macro_free {
  {0.0 0.0 300.0 300.0}
  {150.0 150.0 750.0 750.0}
}

# POWER GRID
# A rail that ends at a macro's halo further than this from its net's last
# stack gets a strap and stacks near its end (flow/row_end_straps.tcl).
set row_end_reach 30.0

# ROUTING
set signal_layers {Metal1 Metal5}
set track_pitch {0.48 0.42}
