# Ports, crossings and derates of every mode

source /opt/signoff/sdc.tcl

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have only a typical view, and their delays take twice the cells' derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_*]

# The SRAM views cap address and mask slew at 0.04 ns, past their own tables and
# past any cell of the kit at the slow corner. The design limit is the cells' own
# 1.5 ns. A design-wide 0.5 ns put a third more cell area into repeaters on nets
# that timing does not need. The memories' data, select and write-enable inputs
# keep the 0.5 ns of their views, which the run-time copies of the views state on
# each pin, because the timer takes no slew limit on a pin from constraints.
set_max_transition 1.5 [current_design]

# Port delays count from the mean clock arrival at the registers.
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival axi_clk]

# decode port
set decode_outputs [get_ports dec_* -filter "direction == output"]
set_input_delay {*}$core_clock -max 3.8 [get_ports dec_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports dec_ready]
set_output_delay {*}$core_clock -max 3.8 $decode_outputs
set_output_delay {*}$core_clock -min 0.0 $decode_outputs

# execute return port, launched on the far side of execute
set_input_delay {*}$core_clock -max 5.2 [get_ports ex_*]
set_input_delay {*}$core_clock -min 0.0 [get_ports ex_*]

# core reset
# The chip's reset controller releases rst_n from a flop on clk. Its clock-to-output and
# the route to our west edge take about 30% of the period, and the rest is left for the
# buffer tree across the strip. Recovery and removal are timed at every register.
set_input_delay {*}$core_clock -max 2.9 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0.0 [get_ports rst_n]

# scan chains 0 to 6, on the core clock
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 4.0 $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max 4.0 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs

# AXI4 read port
set axi_inputs [get_ports m_axi_* -filter "direction == input"]
set axi_outputs [get_ports m_axi_* -filter "direction == output"]
set_input_delay {*}$axi_clock -max 5.8 $axi_inputs
set_input_delay {*}$axi_clock -min 0.0 $axi_inputs
set_output_delay {*}$axi_clock -max 5.8 $axi_outputs
set_output_delay {*}$axi_clock -min 0.0 $axi_outputs

# AXI reset
# As rst_n, released from a flop of the reset controller on axi_clk.
set_input_delay {*}$axi_clock -max 3.8 [get_ports axi_rst_n]
set_input_delay {*}$axi_clock -min 0.0 [get_ports axi_rst_n]

# scan chain 7, on the AXI clock
set_input_delay {*}$axi_clock -max 4.0 [get_ports {scan_in[7]}]
set_input_delay {*}$axi_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$axi_clock -max 4.0 [get_ports {scan_out[7]}]
set_output_delay {*}$axi_clock -min 0.0 [get_ports {scan_out[7]}]

# crossings
# The clocks meet only at the refill and request FIFOs and at the reset bridges. Gray
# pointers cross through three flops and each side's clear register through two, the
# FIFO words are read only behind their synchronized pointer, and each reset reaches the
# other domain only at the first two flops of its bridge. Each crossing must arrive within
# one core period, so that no more than one pointer bit is in flight at a synchronizer and
# a FIFO word is settled before its pointer is seen on the other side.
set_max_delay -ignore_clock_latency 9.615 -from [get_clocks clk] -to [get_clocks axi_clk]
set_max_delay -ignore_clock_latency 9.615 -from [get_clocks axi_clk] -to [get_clocks clk]
# The clocks have no fixed phase, and a hold or removal check across them means nothing.
# The synchronizers take any arrival time, and the bound above covers the late side.
set_false_path -hold -from [get_clocks clk] -to [get_clocks axi_clk]
set_false_path -hold -from [get_clocks axi_clk] -to [get_clocks clk]
# Each reset port also reaches the bridge of the other domain. Its input delay counts
# from its own tree's mean arrival, which -ignore_clock_latency does not take back, so
# the bound above would leave the reset tree less than a nanosecond. These two count
# clock latency at both ends and give the tree one core period from the port. That also
# brings each bridge the reset within one period of the pointers that the reset zeroes,
# which the pointers' third synchronizer flop allows for.
set_max_delay 9.615 -from [get_ports rst_n] -to [get_clocks axi_clk]
set_max_delay 9.615 -from [get_ports axi_rst_n] -to [get_clocks clk]
