# CLOCKS
create_clock -name core_clk -period 7.30 [get_ports core_clk]
create_clock -name adc_clk -period 10.0 [get_ports adc_clk]
create_clock -name host_clk -period 20.0 [get_ports host_clk]

# The laser driver samples the laser outputs on this forwarded copy of adc_clk.
create_generated_clock -name laser_clk -source [get_ports adc_clk] -divide_by 1 [get_ports laser_clk]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# MBIST runs with both scan controls low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# MBIST tests port A of each FIFO SRAM on core_clk, so the host_clk gate of its
# clock switch stays closed. A constant on the gate output does not stop the
# clock in the timer, so its clock arc is disabled instead.
set_disable_timing -from CLK -to GCLK [get_cells u_core.u_*_fifo.u_clock_switch.u_host_gate.u_cell]

# The crossing search reads case analysis only, so the closed gate's output is
# also held low. Port A registers then sit in one clock domain, not behind a
# live clock mux.
set_case_analysis 0 [get_pins u_core.u_*_fifo.u_clock_switch.u_host_gate.u_cell/GCLK]

# SCAN PORTS
# The tester reads scan_out only in shift mode, and during MBIST the last
# flop of each chain has no budget toward the pin.
set_false_path -to [get_ports scan_out*]

source [file join [file dirname [info script]] common.sdc]

# HOST SIDE OF PORT A
# During MBIST port A of the transmit FIFO runs on core_clk from its BIST pins,
# and the host side is masked, so what host_tx_ready still reaches on core_clk
# (the port's functional pins, its clock gate and its read register) carries
# no access. Its paths to host_clk registers stay timed.
set_false_path -from [get_ports host_tx_ready] -to [get_clocks core_clk]
