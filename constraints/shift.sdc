# CLOCKS
# Every chain shifts at 25 MHz on its own domain's clock pin.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name adc_clk -period 40.0 [get_ports adc_clk]
create_clock -name host_clk -period 40.0 [get_ports host_clk]
create_generated_clock -name laser_clk -source [get_ports adc_clk] -divide_by 1 [get_ports laser_clk]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Shift holds test mode and the scan enable high.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Test mode keeps port A of each FIFO SRAM on host_clk, so the core_clk gate of
# its clock switch stays closed. A constant on the gate output does not stop
# the clock in the timer, so its clock arc is disabled instead.
set_disable_timing -from CLK -to GCLK [get_cells u_core.u_*_fifo.u_clock_switch.u_core_gate.u_cell]

source [file join [file dirname [info script]] common.sdc]

# RESET TO HOST READY
# In test mode the reset synchronizers pass their pin straight through, and
# host_rx_ready falls at once with the core reset, so one path runs from pin
# to pin. It is bounded by half the shift period, which holds the 8 ns output
# budget as well. It is set through the pad's pin, since sign-off ends the
# path at the bond pad beyond the port.
set_max_delay 20.0 -from [get_ports rst_core_n] -through [get_pins u_pad_s_host_rx_ready/pad]
