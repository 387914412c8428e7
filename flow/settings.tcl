# Cieza-IFU layout settings, by stage

# Design and inputs
set design cieza_ifu
set layout_dir build/layout
set netlist build/synth/cieza_ifu.v
set sdc_file constraints/cieza_ifu.sdc
set kit_dir build/kit
if {[info exists ::env(LAYOUT_DIR)]} {
  set layout_dir $::env(LAYOUT_DIR)
}
if {[info exists ::env(NETLIST)]} {
  set netlist $::env(NETLIST)
}
if {[info exists ::env(SDC_FILE)]} {
  set sdc_file $::env(SDC_FILE)
}
if {[info exists ::env(KIT_DIR)]} {
  set kit_dir $::env(KIT_DIR)
}

# Standard cells and technology
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set tracks_file $platform_dir/make_tracks.tcl
set rc_file $platform_dir/setRC.tcl
set slow_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set corner_libs [dict create slow $slow_lib fast $fast_lib]
set cell_prefix sky130_fd_sc_hd__
set dont_use {
  sky130_fd_sc_hd__probe_p_*
  sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
}
set thread_count 8
if {[info exists ::env(LAYOUT_THREADS)]} {
  set thread_count [expr {min($::env(LAYOUT_THREADS), 8)}]
}

# Outline
# Width and height come from scripts/outline.tcl and stay provisional until
# the outline is frozen.
set start_utilization 0.54
set core_aspect 4.0
set core_width 4700.28
set core_height 1175.04
set core_margin 10
set site unithd

# Bands and spine, in microns. The outer bands hold no cells and carry the
# routes to the memories' port 0 pins, which face them. The spine between
# the rows must be at least this high.
set north_band 20
set spine_height 260
set south_band 20

# Macro rows, west to east, by wrapper instance
set north_row {u_data_w0_s0 u_data_w0_s1 u_tag_w0 u_counter u_tag_w1 u_tac_lo u_tac_hi}
set south_row {u_data_w1_s0 u_data_w1_s1 u_data_w0_s2 u_data_w1_s2 u_data_w0_s3 u_data_w1_s3}
set north_orient MX
set south_orient R0
set macro_inner_name u_macro
set end_inset 20
set min_channel 60

# The execute channel carries the execute bus and the fetch-address root,
# so it is wider than the other north channels, which share the rest evenly.
set execute_channel {u_tag_w0 u_counter}
set execute_channel_width 100

# Every macro's top edge is moved to this offset above a multiple of the
# grid, because these memories routed cleanly there and overflowed at others.
set edge_grid 6.9
set edge_offset 0.8

# Keep-outs
# Beside the end macros the halo leaves a row piece too short for taps, so
# those strips lose their rows and stay empty.
set macro_halo 10
set mouth_depth 20

# Final fetch-address mux, at the foot of the execute channel. Its cells
# are those on paths from the fetch-address registers to the memories'
# port 1 address pins, since flat synthesis keeps no module names on them.
set addr_mux_name u_addr_mux
set addr_mux_depth 40

# Registers that a resteer or stop sets in the cycle it arrives, kept in a
# guide under the execute channel, so that the late ex_ inputs reach them
# within the 3.4 ns that the input budget and the scan flops' setup leave.
# With the fetch-fault logic the cells round a 360 x 120 um guide reached
# twice the pin density of the frozen netlist's placement, and 600 x 160 um
# took a fifth off the overflow of a global route on the first placement.
set control_name fetch_control
set control_width 600
set control_depth 160
set control_registers {
  u_resteer.*
  u_fetch.fetch_pc*
  u_fetch.f?_own*
  u_fetch.running*
  u_fetch.waiting*
  u_fetch.miss_queued*
  u_fetch.restart*
  u_fetch.eligible*
  u_fetch.rr_grant*
  gen_thread*.u_queue.iq_tail*
  gen_thread*.u_queue.iq_count*
  gen_thread*.u_queue.rq_head*
  gen_thread*.u_queue.rq_tail*
  gen_thread*.u_queue.rq_count*
  gen_thread*.u_ras.pointer*
  gen_thread*.u_ras.push_pending*
  u_decode_out.source*
  u_decode_out.pick*
  u_decode_out.restarting*
}
set fetch_address_registers *u_fetch.fetch_pc*

# Queue slices
# With queue_slices set, every thread's queue entries and records, with the
# F4 write and decode output registers, are laid out by field bit, so that
# writes and decode reads cross the spine and only enables and selects run
# along it. The packed layouts follow iq_entry_t and br_record_t in
# rtl/ifu_pkg.sv, from the top bit down. A record's target shares the
# entry's alt column. The return stacks stay free, since they feed the
# lookup and not decode.
# Slices stay off. Every entry has its own write enable and two one-hot read
# selects, and once sliced these nets run the whole spine and cost more wire
# than the write and read buses save.
set queue_slices 0
set entry_fields {instr 32 pc 30 alt 30 hist 4 ras 4 cidx 12 hit 1}
set record_fields {pc 30 instr 32 alt 30 hist 4 ras 4 cidx 12}
set slice_registers {
  *.u_queue.entries entry
  *.u_queue.records record
  u_decode_out.dec_slot0 entry
  u_decode_out.dec_slot1 entry
  u_decode_out.dec_record record
  u_fold.f4_instr instr
  u_fold.f4_alt alt
  u_fold.f4_pc pc
  u_fold.f4_hist hist
  u_fold.f4_ras_pointer ras
  u_fold.f4_hit hit
  u_fold.f4_record record
}
set decode_fields {target alt}

# Columns west to east. The index's upper byte is the pc's lower byte and
# its lower bits are the history, so those columns stand side by side.
set slice_order {instr:0-31 alt:0-29 hit:0 hist:0-3 cidx:0-3 ras:0-3 pc:0-7 cidx:4-11 pc:8-29}
set slice_net_pins 32
set slice_logic_depth 4
set slice_group 2
set slice_density 0.85

# The spine cannot hold the sliced queues and the fetch logic, so the
# slices under a channel also take its foot, this deep (um) beyond the
# mouth. A foot narrower than the least width is left out.
set slice_foot_depth 200
set slice_foot_width 10

# Columns stand further apart in the middle of the spine, where the fetch,
# lookup and fold logic sits between the tags, counters and TAC. From x1 to
# x2 (um) they are packed at this share of their density elsewhere.
set slice_relief {1400 3300 0.45}

# Pins
set pin_layer_north_south met2
set pin_layer_east_west met3
set pin_corner_avoidance 20

# Routing layers
set signal_layers met1-met4
set clock_layers met3-met4

# Taps
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set row_min_width 14

# Power grid
set power_net VPWR
set ground_net VGND
set rail_width 0.48
set strap_met4 {width 1.6 pitch 55.2 offset 27.6}
set strap_met5 {width 1.6 pitch 27.2 offset 13.6}
set macro_grid_halo 5

# Scan
set scan_enable_port scan_en
set scan_input_port scan_in
set scan_output_port scan_out
set scan_chains {clk {0 1 2 3 4 5 6} axi_clk {7}}
set synchronizer_first_stage *.stage1*
set scan_column 30
set scan_port_buffer sky130_fd_sc_hd__buf_2

# Placement
# Decode output pins move over the thread storage behind them after a first
# placement, on the decode channels' met2 tracks.
set align_decode_pins 1
set decode_pin_pitch 0.46
set decode_pin_offset 0.23
set storage_registers {
  gen_thread*.u_queue.entries*
  gen_thread*.u_queue.records*
}
# Placement goes by wire length alone. Timing-driven weights made one
# placement of the frozen netlist 12% to 24% longer in half-perimeter
# wire (4.23 m against 4.74 m to 5.24 m over three seeds), more than the
# spine's horizontal tracks hold, and repair mends the paths afterwards.
# A stage hook may add options of the installed placer, such as its seed.
# Cells spread over half the free rows, which leaves the spine more room for
# routes than the usual 0.62.
set place_density 0.5
set global_placement_args {}
set tie_separation 5
set tie_pins {sky130_fd_sc_hd__conb_1/LO sky130_fd_sc_hd__conb_1/HI}

# Core reset
# The core reset follows the clock's H-tree from the west port, in
# inverters, an even number to every tap, to taps that repair then fans out
# over their stretch. The AXI reset takes a trunk from the east port to the
# middle of its pins. A buf_16 stage took up to 1.3 ns on the extracted
# layout L14, where an inverter drives the same wire in about a third of
# that.
set reset_port rst_n
set axi_reset_port axi_rst_n
set reset_taps 16
set reset_tree_buffer sky130_fd_sc_hd__inv_16
set reset_tree_span 1250
set reset_root_inset 15

# Clock tree
# The core clock runs from the west port along the spine to its middle and
# then through an H-tree of inverters to taps a sixteenth of the strip
# apart. Each tap
# drives the registers of its stretch, a copy of each clock gate whose
# registers lie there, and the memories above and below. The tree builder
# works only below the taps. Repeaters on the trunks stand no further apart
# than the span, and each branch of the H-tree has its own, starting at the
# node, so that no inverter drives both halves.
set clock_port clk
set axi_clock_port axi_clk
set clock_taps 16
set clock_tree_buffer sky130_fd_sc_hd__clkinv_16
set clock_tree_span 1250
set clock_root_inset 15
# Taps whose trees come out earlier than the latest by more than the
# tolerance (ns, slow corner) get delay cells from this list, largest first.
set clock_tap_tolerance 0.08
set clock_routed_tap_tolerance 0.25
set clock_delay_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_1
  sky130_fd_sc_hd__clkdlybuf4s25_1
  sky130_fd_sc_hd__clkdlybuf4s15_1
  sky130_fd_sc_hd__clkbuf_1
  sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_16
}
set memory_clock_pins {clk0 clk1}
set clock_gate_master sky130_fd_sc_hd__sdlclkp_*
# Clock gate copies, each for at most this many registers in a square of
# this side (um), drive their registers directly. With 16 a copy, sign-off
# read up to 164 ps of clock slew at tt on layout L14 against its 150 ps;
# a sdlclkp_4 edge reaches 150 ps near 48 fF, about 12 registers and wire.
# With 12 a copy, layout L16 still had 74 pins over, the worst behind 11
# registers on 192 um of wire (54 fF, 0.18 fF/um of routed wire). A copy
# is therefore also split until its estimated load (fF) stays under the
# bound, which leaves 8 fF for detours and later moves.
set clock_gate_copy_master sky130_fd_sc_hd__sdlclkp_4
set gate_copy_span 75
set gate_copy_registers 12
set gate_copy_load 40.0
set gate_copy_wire_load 0.18
set cts_root_buffer sky130_fd_sc_hd__clkbuf_16
set cts_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_cluster_size 20
set cts_cluster_diameter 60
set cts_args {}
set hold_margin 0.1
# Bounds of the plan's Clocks section (ns), judged at ss on extracted
# routes: clk insertion to every register and memory clock pin, and skew
# within each domain.
set clock_insertion_limit 3.5
set clock_skew_limit 0.25

# Routing
# Lower layers lose the share of their tracks that cell pins and rails take.
set layer_adjustments {met1 0.2 met2 0.2 met3 0.1 met4 0.1}
# Detailed routing goes on over a global route that still overflows, so that
# the layout reaches GDS and sign-off with every miss known, and stops after
# this many passes.
set route_with_overflow 1
set route_passes 16
set diode_cell sky130_fd_sc_hd__diode_2
# The memories' data, select and write-enable inputs, which their views hold
# to 0.5 ns, and the buffer that routed repair puts right beside one of them
set memory_input_pins {u_*.u_macro/din0* u_*.u_macro/csb0 u_*.u_macro/web0 u_*.u_macro/csb1}
set memory_input_slew 0.5
set memory_pin_buffer sky130_fd_sc_hd__buf_4
set antenna_margin 30
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
# Extraction takes the kit's worst-case rules, as sign-off does at the slow
# corner. With the platform's own rules the repair after routing found 2 slew
# misses where sign-off found 204.
set rcx_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

# Reports
set report_dir $layout_dir/reports
set path_count 5

# ECO 2 room, reported with every placed and routed layout. The revision's
# resteer decode reaches its select 1.12 ns after the ex_ inputs (its
# synthesized netlist with ideal wires), and the select itself is taken at
# 0.30 ns, so its fetch address leaves for the trunks 1.42 ns after the
# 5.2 ns input delay and the base's buffers on the inputs that it reads,
# which the room measures on each layout (eco2_inputs). On the routed ECO 2
# of layout L24 the decode and select took 1.47 ns and the input buffers
# 1.70 ns, which the room had left out until then.
# At the pin it must leave the core clock's setup uncertainty and the
# memory's 0.103 ns setup with its 10% derate.
# The counters read in F2 from an address of their own (f2_pc and the branch
# history), so the revision's select reaches the port 1 pins of the tags,
# data and target-address cache alone. Layouts up to L20 counted the
# counters too, and their trunk from u_lookup.f2_pc set the figure (-1.084 ns
# on L16, where the F0-addressed memories had +0.574 ns).
set eco2_memories {u_tag_* u_data_* u_tac_*}
set eco2_input_ns 5.2
# The inputs of the revision's resteer decode, which sets its select;
# ex_target reaches only the select's data side.
set eco2_inputs {ex_valid ex_thread* ex_kind* ex_ras_push}
set eco2_select_ns 1.42
set eco2_capture_ns 0.402
