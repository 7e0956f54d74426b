# BOARD
# Every input, clocks included, is driven as by a buf_8, and every output sees
# the 10 pF of the board.
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# ADC, against adc_clk at its pin
set_input_delay -clock adc_clk -max 4.5 [get_ports adc_data*]
set_input_delay -clock adc_clk -min 0.8 [get_ports adc_data*]

# LASER, against the forwarded clock at its pin
set laser_outputs [get_ports {laser_gate laser_lead* laser_trail* laser_level*}]
set_output_delay -clock laser_clk -max 4.0 $laser_outputs
set_output_delay -clock laser_clk -min 0.0 $laser_outputs

# HOST, system-synchronous on host_clk
set host_inputs [get_ports {host_rx_data* host_rx_valid host_tx_ready}]
set host_outputs [get_ports {host_rx_ready host_tx_data* host_tx_valid}]
set_input_delay -clock host_clk -max 9.0 $host_inputs
set_input_delay -clock host_clk -min 2.0 $host_inputs
set_output_delay -clock host_clk -max 8.0 $host_outputs
set_output_delay -clock host_clk -min 0.0 $host_outputs

# SCAN
# Chain 0 is the core domain, chain 1 the host domain and chain 2 the channel
# domain, each shifted on its own clock pin.
set_input_delay -clock core_clk -max 2.0 [get_ports {scan_in[0]}]
set_input_delay -clock core_clk -min 0.5 [get_ports {scan_in[0]}]
set_input_delay -clock host_clk -max 2.0 [get_ports {scan_in[1]}]
set_input_delay -clock host_clk -min 0.5 [get_ports {scan_in[1]}]
set_input_delay -clock adc_clk -max 2.0 [get_ports {scan_in[2]}]
set_input_delay -clock adc_clk -min 0.5 [get_ports {scan_in[2]}]
set_output_delay -clock core_clk -max 8.0 [get_ports {scan_out[0]}]
set_output_delay -clock core_clk -min 0.0 [get_ports {scan_out[0]}]
set_output_delay -clock host_clk -max 8.0 [get_ports {scan_out[1]}]
set_output_delay -clock host_clk -min 0.0 [get_ports {scan_out[1]}]
set_output_delay -clock adc_clk -max 8.0 [get_ports {scan_out[2]}]
set_output_delay -clock adc_clk -min 0.0 [get_ports {scan_out[2]}]

# RESETS
# Each reset pin is asserted asynchronously and released through a reset_sync
# in every domain that it reaches. The pin is given against its own domain's
# clock, and the bound below holds on every path from it.
set_input_delay -clock core_clk 0.0 [get_ports rst_core_n]
set_input_delay -clock adc_clk 0.0 [get_ports rst_chan_n]
set_input_delay -clock host_clk 0.0 [get_ports rst_host_n]
set reset_inputs [get_ports {rst_core_n rst_chan_n rst_host_n}]

# A reset pin is asynchronous to every clock that it reaches, so its paths
# are bounded to one core_clk period, clock latency aside, and get no hold
# check.
set_max_delay 7.30 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# CROSSINGS
# Every path between core_clk and adc_clk or host_clk ends in a two-stage
# synchronizer or reads a Gray pointer or data that it guards. Each is bounded
# to one core_clk period, clock latency aside, so that the bits of a Gray
# pointer arrive within a core cycle of each other, and gets no hold check.
set_max_delay 7.30 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc_clk]

# adc_clk to core_clk, as above
set_max_delay 7.30 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks core_clk]

# core_clk to host_clk, as above
set_max_delay 7.30 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks host_clk]

# host_clk to core_clk, as above
set_max_delay 7.30 -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks core_clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
