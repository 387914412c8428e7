# Commands of the installed synthesis, layout, simulation and equivalence tools

include scripts/kit_views.mk

# kit
KIT_REF := $(PDK_ROOT)/sky130A/libs.ref
SYNTH_CELL_LIB := $(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SYNTH_TECH_LEF := $(KIT_REF)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
SYNTH_CELL_LEF := $(KIT_REF)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
SIM_CELL_MODELS := $(KIT_REF)/sky130_fd_sc_hd/verilog/primitives.v $(KIT_REF)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v

# layout and pictures
LAYOUT_THREADS ?= 8
LAYOUT_TOOL := laypnr -no_init -no_splash -threads $(LAYOUT_THREADS)
PICTURE_TOOL := env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash

# synthesis
THREADS ?= 6
SYNTH_JOBS ?= 8
SYNTH_TOP := cieza_ifu
SYNTH_DIR ?= build/synth
SYNTH_SDC := constraints/cieza_ifu.sdc
SYNTH_RTL = rtl/ifu_pkg.sv $(filter-out rtl/ifu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_INPUTS = $(SYNTH_RTL) $(sort $(wildcard constraints/*.sdc)) tools/synth.tcl $(KIT_SRAM_LIBS) $(KIT_SRAM_LEFS)
SYNTH_WORDS = top=$(SYNTH_TOP) threads=$(THREADS) out=$(SYNTH_DIR) sdc=$(SYNTH_SDC) \
	'rtl=$(SYNTH_RTL)' cell_lib=$(SYNTH_CELL_LIB) 'macro_libs=$(KIT_SRAM_LIBS)' \
	tech_lef=$(SYNTH_TECH_LEF) cell_lef=$(SYNTH_CELL_LEF) 'macro_lefs=$(KIT_SRAM_LEFS)'

# The stamp holds a digest of every input, so the netlist is built again when a file's
# content or a setting changes, and not when a file is only touched.
$(SYNTH_DIR)/inputs.sha256: $(SYNTH_INPUTS) FORCE
	@mkdir -p $(@D)
	@{ gatesyn --version; echo "$(SYNTH_WORDS)"; sha256sum $(SYNTH_INPUTS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/$(SYNTH_TOP).v: $(SYNTH_DIR)/inputs.sha256
	rm -rf $@ $(SYNTH_DIR)/stages
	gatesyn tools/synth.tcl $(SYNTH_WORDS) jobs=$(SYNTH_JOBS) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/summary.rpt
	@grep -h 'FLOW-04[012]' $(SYNTH_DIR)/synth.log

.PHONY: FORCE
FORCE:

# simulation
# Both simulators take the kit's cell models, since the RTL places the clock-gate cell,
# and the SRAM models from the run-time copies, which print nothing on each access.
SIM_MODELS = $(KIT_SRAM_MODELS) $(SIM_CELL_MODELS)
SIM_DEFINES := -DFUNCTIONAL -DUNIT_DELAY=
SIM_TIMESCALE := 1ns/1ps

# four-state simulator, compiles and runs: $(SIM) -f FILES --top tb --seed N
SIM := poppy sim --threads 1 --timescale $(SIM_TIMESCALE) $(SIM_DEFINES)
# add for a gate netlist, which runs from unknown values without cell delays
SIM_GATE_FLAGS := -nospecify

# two-state simulator, builds obj_dir/V<top>: $(SIM_TWO_STATE) --top-module tb FILES
SIM_TWO_STATE := verilator --binary --timing -j 4 --timescale $(SIM_TIMESCALE) \
	-Wno-fatal $(SIM_DEFINES)
# add for a gate netlist, with random start values at run time
SIM_TWO_STATE_GATE_FLAGS := --x-initial unique --x-assign unique
SIM_TWO_STATE_RUN_FLAGS := +verilator+rand+reset+2

# equivalence
# The check runs in the real folder behind the build link, with its inputs one folder
# below. Scan outputs are taken off both sides and scan_en is held low, so that the
# stitched chains compare as functional logic. Registers are paired by name, one to
# one, since synthesis keeps each RTL register's own flop. The layout copies each clock
# gate for every stretch of its flops, and the check lets paired registers take those
# copies.
EQ_DIR ?= build/eqcheck
EQ_NETLIST ?= $(SYNTH_DIR)/$(SYNTH_TOP).v
EQ_HINTS ?= $(SYNTH_DIR)/stages
EQ_CLOCKS := clk axi_clk
EQ_GOLDEN_X ?= free
EQ_JOBS ?= 4
EQ_WALL_SECONDS ?= 3600
EQ_LIBS = $(foreach lib,$(SYNTH_CELL_LIB) $(KIT_SRAM_LIBS),'in/$(notdir $(lib))')
comma := ,

$(EQ_DIR)/equivalent: $(EQ_NETLIST) $(SYNTH_DIR)/$(SYNTH_TOP).v $(SYNTH_RTL)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	cp $(SYNTH_CELL_LIB) $(KIT_SRAM_LIBS) $(EQ_DIR)/in/
	cp -r $(EQ_HINTS) $(EQ_DIR)/in/stages
	gatesyn ref --top $(SYNTH_TOP) -G THREADS=$(THREADS) --lib $(SYNTH_CELL_LIB) \
		$(addprefix --lib ,$(KIT_SRAM_LIBS)) --remove-port scan_out \
		--findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(SYNTH_RTL) \
		> $(EQ_DIR)/ref.log 2>&1 || { tail -n 40 $(EQ_DIR)/ref.log; exit 1; }
	perl -0pe 's/\bscan_out\s*,\s*//; s/,\s*scan_out(\s*\))/$$1/; s/\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;/wire $$1scan_out;/' \
		$(EQ_NETLIST) > $(EQ_DIR)/in/netlist.v
	! grep -Eq '^\s*output\s.*\bscan_out\b' $(EQ_DIR)/in/netlist.v
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(SYNTH_TOP)'"; \
	  echo "verilog_design2_top: '$(SYNTH_TOP)'"; \
	  echo "liberty_files: [$(subst ' ','$(comma) ',$(EQ_LIBS))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $(EQ_GOLDEN_X)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst ' ','$(comma) ',$(foreach clock,$(EQ_CLOCKS),'$(clock)'))]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "registers: paired"; \
	  echo "cloned_gates: allow"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQ_JOBS)"; \
	  echo "budget_wall_s: $(EQ_WALL_SECONDS)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(EQ_DIR)/job.yaml
	cd "$$(realpath $(EQ_DIR))" && eqcheck --config job.yaml
	touch $@
