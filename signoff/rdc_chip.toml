include = "signoff/rdc_chip.limits.toml"
design = "design.json"

# The flow's build folder, so that a side build can be judged too.
[vars]
build = "build/flow"

[files]
synth = "$build/results/1_synth.v"
odb = "$build/final/rdc_chip.odb"
gds = "$build/final/rdc_chip.gds"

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
  "u_pad_s_host_tx_valid/pad",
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

# CROSSINGS
# Test modes pass the reset pins around the synchronizers, and shift mode is
# not searched, so the reset entry holds for func and mbist alone.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_chan_n", "rst_host_n"]
modes = ["func", "mbist"]
reason = "each reset pin is asserted asynchronously and released through a two-stage reset_sync in every domain that it reaches, shared structures included"

[[crossing]]
scheme = "reset"
from = ["u_core.u_read_path.chan_release"]
modes = ["func", "mbist"]
reason = "the channel side's reset synchronizer waits for the read path's release flag, which the core side of the channel reset clears asynchronously and sets one core_clk edge after its release; test_mode blocks it"

[[crossing]]
scheme = "synchroniser"
from = [
  "u_core.u_sample_fifo.wr_gray",
  "u_core.u_sample_fifo.wr_bin[3]",
  "u_core.u_sample_fifo.rd_gray",
  "u_core.u_sample_fifo.rd_bin[3]",
  "u_core.u_laser_fifo.wr_gray",
  "u_core.u_laser_fifo.wr_bin[3]",
  "u_core.u_laser_fifo.rd_gray",
  "u_core.u_laser_fifo.rd_bin[3]",
  "u_core.u_rx_fifo.write_gray",
  "u_core.u_rx_fifo.read_gray",
  "u_core.u_rx_fifo.read_count[8]",
  "u_core.u_tx_fifo.write_gray",
  "u_core.u_tx_fifo.write_count[8]",
  "u_core.u_tx_fifo.read_gray",
  "u_core.u_tx_fifo.read_count[8]",
  "u_core.u_tx_fifo.marker_write_gray",
  "u_core.u_tx_fifo.marker_write[2]",
  "u_core.u_tx_fifo.marker_read_gray",
  "u_core.u_tx_fifo.marker_read[2]",
  "u_core.u_rx_fifo.write_count[8]",
]
reason = "Gray-coded FIFO pointers through sync_vector. Synthesis merged each pointer's top Gray bit with the equal top bit of its binary count, so that flop carries the count's name"

[[crossing]]
scheme = "synchroniser"
from = [
  "u_core.u_adc_capture.capture_on",
  "u_core.u_adc_capture.sample_overflow",
  "u_core.u_laser_out.finished",
  "u_core.u_laser_out.underrun",
  "u_core.u_read_path.capture_request",
  "u_core.u_reg_file.write_gate",
  "u_core.u_rx_fifo.block_core",
  "u_core.u_mbist.fifo_clock_select",
  "u_core.u_rx_fifo.u_clock_switch.core_busy",
  "u_core.u_rx_fifo.u_clock_switch.host_busy",
  "u_core.u_tx_fifo.u_clock_switch.core_busy",
  "u_core.u_tx_fifo.u_clock_switch.host_busy",
  "u_core.u_reg_bridge.request",
  "u_core.u_reg_bridge.acknowledge",
]
reason = "level signals and the register bridge's four-phase handshake through sync_bit"

[[crossing]]
scheme = "qualified"
from = [
  "u_core.u_sample_fifo.g_entry[*].entry_data",
  "u_core.u_laser_fifo.g_entry[*].entry_data",
  "u_core.u_tx_fifo.g_marker[*].entry",
]
reason = "FIFO entries and end markers are written before their Gray write pointer moves and are read only once the synchronized pointer shows them"

[[crossing]]
scheme = "qualified"
from = [
  "u_core.u_reg_bridge.write_held",
  "u_core.u_reg_bridge.addr_held",
  "u_core.u_reg_bridge.wdata_held",
  "u_core.u_reg_bridge.host_req_rdata",
]
reason = "the bridge's request and answer bundles are held from the request edge until the acknowledge, and each side takes them only after its synchronized handshake"

[[crossing]]
scheme = "static"
from = ["u_core.u_adc_capture.adc_cycles"]
reason = "ADC_CYCLES is read only after read_done, when the capture has stopped and the count no longer changes"

# MBIST AND PORT A
# Port A of each FIFO SRAM runs on host_clk in function and on core_clk in
# MBIST, so the other side's paths into it are idle in each mode.
[[crossing]]
scheme = "static"
modes = ["func"]
from = [
  "u_core.u_mbist.bist_en*",
  "u_core.u_mbist.bist_read",
  "u_core.u_mbist.bist_write",
  "u_core.u_mbist.bist_addr",
  "u_core.u_mbist.data_bit",
  "u_core.u_rx_fifo.u_rx_fifo_ram.a_rdata",
  "u_core.u_tx_fifo.u_tx_fifo_ram.a_rdata",
]
to = ["u_core.u_rx_fifo.u_rx_fifo_ram.*", "u_core.u_tx_fifo.u_tx_fifo_ram.*", "u_core.u_mbist.mismatch_q"]
reason = "in function MBIST is idle with every BIST enable low, so its bus is ignored by port A and it compares no port A read data"

[[crossing]]
scheme = "static"
modes = ["mbist"]
from = [
  "host_tx_ready",
  "u_core.u_host_link.*",
  "u_core.u_tx_fifo.out_valid",
  "u_core.u_tx_fifo.pending",
  "u_core.u_tx_fifo.read_addr",
  "u_core.u_tx_fifo.read_addr_gray",
  "u_core.u_tx_fifo.marker_read*",
  "u_core.u_tx_fifo.u_clock_switch.host_selected",
  "u_core.u_tx_fifo.u_write_sync.g_bit[*].u_sync.q",
  "u_core.u_tx_fifo.u_marker_write_sync.g_bit[*].u_sync.q",
  "u_core.u_rx_fifo.write_count",
  "u_core.u_rx_fifo.u_clock_switch.host_selected",
  "u_core.u_rx_fifo.u_block_sync.q",
  "u_core.u_rx_fifo.u_read_sync.g_bit[*].u_sync.q",
  "u_core.u_rst_link_host.stages",
]
to = ["u_core.u_rx_fifo.u_rx_fifo_ram.*", "u_core.u_tx_fifo.u_tx_fifo_ram.*"]
reason = "while port A is tested on core_clk, its BIST enable masks the host side's access and reset"

[[crossing]]
scheme = "static"
modes = ["mbist"]
from = ["u_core.u_tx_fifo.u_tx_fifo_ram.a_rdata"]
to = ["u_core.u_host_link.tx_shift"]
reason = "host_selected stays low while port A runs on core_clk, so the host issues no read and takes no word from it"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the three chains after synthesis, and the RTL ties scan_out low"

# POWER
# Each rail is fed at its four core supply pads, on the pad pin's TopMetal2
# shape. The VDD pads have a second shape over their inner rail, which is the
# one taken, and the VSS pads only the one at the bond edge.
[power]
workload = "test=workload"
