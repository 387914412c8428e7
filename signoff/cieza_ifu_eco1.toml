# ECO 1 revision: per-thread no-fold bit
include = "signoff/cieza_ifu.limits.toml"
name = "cieza_ifu-eco1"
design = "build/eco1/tree/design.json"

[vars]
base_def = "build/layout/final.def"
layout_def = "build/eco1/layout/final.def"
layout_gds = "build/eco1/layout/final.gds"

[files]
synth = "build/eco1/synth/cieza_ifu.v"
def = "$layout_def"
gds = "$layout_gds"

# The revision is made on the base's routed layout, whose ports, pins, outline,
# clock tree and met5 grid it keeps.
[frozen]
start = "$base_def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["met5", "via4"]
except = ["no_fold*"]
reason = "the six no-fold flops are new sinks on existing clock leaves"

# instances added, resized or moved by the revision's layout script
[[goal]]
figure = "eco_instances"
value = "cells_added + cells_resized + cells_moved"
max = 400

# The layout's copies of the memory abstracts, which give each input pin a gate
# area, so that the antenna check sees the nets into the memories, and copies of
# the timing views that hold the data, select and write-enable inputs to 0.5 ns.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = "build/kit/signoff/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = "build/kit/signoff/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
lib = "build/kit/signoff/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib"

[[mode]]
name = "func"
sdc = ["constraints/cieza_ifu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cieza_ifu_shift.sdc"]

# port budgets that the specification leaves to the block
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 2.9]

[[timing.port]]
name = "axi_rst_n"
input_ns = [0.0, 3.8]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "dec_*"
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "ex_*"
modes = ["shift"]
input_ns = [0.0, 5.2]

[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_ns = [0.0, 5.8]
output_ns = [0.0, 5.8]

[[timing.macro_pin]]
name = ["u_*.u_macro/addr0", "u_*.u_macro/addr1", "u_*.u_macro/wmask0"]
reason = "the memory views cap slew at 0.04 ns on these pins, which no kit cell drives; they are held to the constraints' design limit"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

# structure
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]",
         "m_axi_arid", "m_axi_arlen", "m_axi_arsize", "m_axi_arburst", "m_axi_arcache", "m_axi_arprot"]
reason = "every request is one INCR burst of four 8-byte beats from a line's first byte with one ID, as the interface states"

[[allow]]
what = "unread_input"
names = ["ex_hist[3]", "m_axi_rid"]
reason = "a TAC entry keeps the three newest outcomes of the returned history with the new one, and the port uses a single read ID"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_memory.u_beat_fifo.read_gray", "u_memory.u_beat_fifo.write_gray", "u_memory.u_request_fifo.read_gray", "u_memory.u_request_fifo.write_gray"]
stages = 3
gated_by = ["u_memory.core_clear", "u_memory.core_peer_cleared", "u_memory.u_axi_reset_bridge.seen_rst_n",
            "u_memory.axi_clear", "u_memory.axi_peer_cleared", "u_memory.u_core_reset_bridge.seen_rst_n"]
reason = "Gray-coded FIFO pointers, which change one bit per clock, through three flops that the receiving side's own clear zeroes"

[[crossing]]
scheme = "synchroniser"
from = ["u_memory.core_clear", "u_memory.axi_clear"]
reason = "each side's clear state, one register that the other side reads through two flops"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_memory.u_core_reset_bridge.stage1", "u_memory.u_core_reset_bridge.stage2"]
reason = "the core reset reaches the AXI domain only at the first two flops of a bridge, which two plain flops of axi_clk follow"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_memory.u_axi_reset_bridge.stage1", "u_memory.u_axi_reset_bridge.stage2"]
reason = "the AXI reset reaches the core domain only at the first two flops of a bridge, which two plain flops of clk follow"

[[crossing]]
scheme = "qualified"
from = ["u_memory.u_beat_fifo.storage"]
to = ["u_memory.u_refill.stage_data", "u_memory.u_refill.stage_error", "u_memory.u_refill.stage_last"]
reason = "beat words are read only behind the synchronized write pointer of the same FIFO"

[[crossing]]
scheme = "qualified"
from = ["u_memory.u_request_fifo.storage"]
to = ["u_memory.u_axi_master.ar_line"]
reason = "request words are read only behind the synchronized write pointer of the same FIFO"
