include = "signoff/rdc_chip.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/final/rdc_chip.odb"
gds = "build/flow/final/rdc_chip.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# TEST AND RESET PINS
[[timing.port]]
name = "rst_*"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "scan_in*"
input_ns = [0.5, 2.0]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 8.0]
load_ff = 10000

[[timing.port]]
name = "laser_clk"
load_ff = 10000

[[timing.macro_pin]]
name = [
  "u_pad_e_laser_clk/pad",
  "u_pad_e_laser_gate/pad",
  "u_pad_e_laser_lead_0/pad",
  "u_pad_e_laser_lead_1/pad",
  "u_pad_e_laser_lead_2/pad",
  "u_pad_e_laser_lead_3/pad",
  "u_pad_e_laser_trail_0/pad",
  "u_pad_e_laser_trail_1/pad",
  "u_pad_e_laser_trail_2/pad",
  "u_pad_e_laser_trail_3/pad",
  "u_pad_e_laser_level_0/pad",
  "u_pad_e_laser_level_1/pad",
  "u_pad_s_host_rx_ready/pad",
  "u_pad_w_host_tx_data_0/pad",
  "u_pad_w_host_tx_data_1/pad",
  "u_pad_w_host_tx_data_2/pad",
  "u_pad_w_host_tx_data_3/pad",
  "u_pad_w_host_tx_data_4/pad",
  "u_pad_w_host_tx_data_5/pad",
  "u_pad_w_host_tx_data_6/pad",
  "u_pad_w_host_tx_data_7/pad",
  "u_pad_w_host_tx_valid/pad",
  "u_pad_w_scan_out_0/pad",
  "u_pad_w_scan_out_1/pad",
  "u_pad_w_scan_out_2/pad",
]
reason = "the output pads drive the board's 10 pF, past their Liberty limit but within their tables"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# SHIFT MODE, the functional budgets held as in function
[[timing.port]]
name = "adc_data*"
modes = ["shift"]
input_ns = [0.8, 4.5]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "laser_*"
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 10000

[[timing.port]]
name = "host_rx_*"
modes = ["shift"]
input_ns = [2.0, 9.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_8"
load_ff = 10000

[[timing.port]]
name = "host_tx_*"
modes = ["shift"]
input_ns = [2.0, 9.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_8"
load_ff = 10000
