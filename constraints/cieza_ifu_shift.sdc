# Scan shift mode, both clocks at 25 MHz

create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name axi_clk -period 40.0 [get_ports axi_clk]
set_clock_uncertainty -setup 1.2 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk axi_clk}]

# Hold scan on so that every flop takes its scan input from the chain.
set_case_analysis 1 [get_ports scan_en]
# Hold test mode on so that every clock gate is open while the chains shift.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] interface.sdc]

# Reset crossings in this mode
# The interface gives each reset port one core period to the other domain's
# bridge, 9.615 ns at 104 MHz. In this mode the reset controller's flops and
# both clocks run at 40 ns, so the same rule gives one 40 ns period, and the
# mode's own uncertainty still applies at the bridge.
set_max_delay 40.0 -from [get_ports rst_n] -to [get_clocks axi_clk]
set_max_delay 40.0 -from [get_ports axi_rst_n] -to [get_clocks clk]
