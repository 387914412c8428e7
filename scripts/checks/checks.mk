# Project checks that sign-off does not make
CHECKS := build/checks
CHECK_SCAN_DB ?= $(LAYOUT)/10_scan_chains.odb
CHECK_CTS_DB ?= $(LAYOUT)/11_cts.odb
CHECK_ROUTED_DB ?= $(LAYOUT)/final.odb
CHECK_ROUTED_CORNERS ?= slow typical fast
SCAN_NETLIST := $(CHECKS)/scan/cieza_ifu.v
SCAN_ORDER := $(LAYOUT)/reports/scan_chains.txt
EXPECT_FAILURE := tests/cases/checks/expect_failure.sh

.PHONY: checks check-scan-shift check-reset check-reset-clears check-clocks check-clocks-routed \
	check-targets check-memory-pins checks-bad-inputs

checks: check-memory-pins check-scan-shift check-reset check-reset-clears check-clocks check-targets

STA ?= sta
KIT_ORIGINAL_LIBS := $(foreach macro,$(KIT_MACROS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(macro)_TT_1p8V_25C.lib)

# Slew limits of the memories' inputs in the layout's and sign-off's copies
check-memory-pins: scripts/checks/memory_pin_limits.tcl $(KIT_SRAM_LIBS) $(KIT_SIGNOFF_LIBS)
	@mkdir -p $(CHECKS)/memory_pins
	CHECK_LIBS="$(KIT_SRAM_LIBS)" CHECK_DIR=$(CHECKS)/memory_pins/layout $(STA) -no_splash -exit \
		scripts/checks/memory_pin_limits.tcl > $(CHECKS)/memory_pins/layout.log 2>&1 \
		|| { tail -n 20 $(CHECKS)/memory_pins/layout.log; exit 1; }
	@grep -E '^memory pin limits' $(CHECKS)/memory_pins/layout.log
	CHECK_LIBS="$(KIT_SIGNOFF_LIBS)" CHECK_ADDRESS_LIMIT=1 CHECK_DIR=$(CHECKS)/memory_pins/signoff $(STA) -no_splash \
		-exit scripts/checks/memory_pin_limits.tcl > $(CHECKS)/memory_pins/signoff.log 2>&1 \
		|| { tail -n 20 $(CHECKS)/memory_pins/signoff.log; exit 1; }
	@grep -E '^memory pin limits' $(CHECKS)/memory_pins/signoff.log

# Stitched netlist, shifted through every chain in the four-state simulator
$(SCAN_NETLIST): scripts/checks/write_netlist.tcl $(CHECK_SCAN_DB)
	@test -n "$(LAYOUT_TOOL)" || { echo "LAYOUT_TOOL is not set"; exit 1; }
	@mkdir -p $(@D)
	CHECK_DB=$(CHECK_SCAN_DB) CHECK_NETLIST=$@ $(LAYOUT_TOOL) -exit scripts/checks/write_netlist.tcl \
		> $(@D)/write_netlist.log 2>&1 || { tail -n 20 $(@D)/write_netlist.log; rm -f $@; exit 1; }

check-scan-shift: scripts/checks/scan_shift.py $(SCAN_NETLIST) $(SIM_MODELS)
	$(PYTHON_EXE) scripts/checks/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_ORDER) \
		--sim "$(SIM) $(SIM_GATE_FLAGS)" --models "$(SIM_MODELS)" --work $(CHECKS)/scan/good

# RTL from an unknown start through both resets
check-reset: scripts/checks/reset_x.py scripts/checks/reset_x_tb.sv $(SYNTH_RTL) $(SIM_MODELS)
	$(PYTHON_EXE) scripts/checks/reset_x.py --rtl "$(SYNTH_RTL)" --sim "$(SIM)" \
		--models "$(SIM_MODELS)" --threads $(THREADS) --work $(CHECKS)/reset/good

# Crossing FIFO clears against their own clocks, in reset_phase with the
# watch bound into the design, which sign-off's bench may not hold. The
# sources come from CHECK_DESIGN, so that an ECO tree's design.json runs it
# on the tree.
CHECK_DESIGN ?= design.json
CHECK_RESET_SEEDS ?= 1 2 3
check-reset-clears: scripts/checks/reset_clears.py $(CHECK_DESIGN) $(SIM_MODELS)
	$(PYTHON_EXE) scripts/checks/reset_clears.py --design $(CHECK_DESIGN) --build "$(SIM_TWO_STATE)" \
		--models "$(SIM_MODELS)" --seeds "$(CHECK_RESET_SEEDS)" \
		--work $(CHECKS)/reset_clears/$(subst /,_,$(basename $(CHECK_DESIGN)))

# Clock arrival after the tree, one corner per session
check-clocks: scripts/checks/clock_report.tcl $(CHECK_CTS_DB)
	@test -n "$(LAYOUT_TOOL)" || { echo "LAYOUT_TOOL is not set"; exit 1; }
	@mkdir -p $(CHECKS)/clocks
	@for corner in slow fast; do \
		CHECK_DB=$(CHECK_CTS_DB) CHECK_CORNER=$$corner $(LAYOUT_TOOL) \
			-exit scripts/checks/clock_report.tcl > $(CHECKS)/clocks/$$corner.log 2>&1 \
			|| { tail -n 20 $(CHECKS)/clocks/$$corner.log; exit 1; }; \
		grep -E '^(corner|ss|ff|clock report)' $(CHECKS)/clocks/$$corner.log; \
	done

# Clock arrival on the extracted routes, with the clock bounds at ss. Every
# corner runs even when one fails, so that a missed bound leaves the other
# corners' figures.
check-clocks-routed: scripts/checks/clock_report.tcl $(CHECK_ROUTED_DB)
	@test -n "$(LAYOUT_TOOL)" || { echo "LAYOUT_TOOL is not set"; exit 1; }
	@mkdir -p $(CHECKS)/clocks_routed
	@status=0; \
	for corner in $(CHECK_ROUTED_CORNERS); do \
		log=$(CHECKS)/clocks_routed/$$corner.log; \
		CHECK_DB=$(CHECK_ROUTED_DB) CHECK_CORNER=$$corner CHECK_SPEF=$(CHECKS)/clocks_routed/$$corner.spef \
			$(LAYOUT_TOOL) -exit scripts/checks/clock_report.tcl > $$log 2>&1 || status=1; \
		grep -E '^(corner|ss|tt|ff|PASS|FAIL|clock report)' $$log; \
		grep -q '^clock report:' $$log || tail -n 20 $$log; \
	done; \
	exit $$status

# Thread count, clock gates, chains and layers on the stitched database
check-targets: scripts/checks/design_targets.tcl flow/settings.tcl $(CHECK_SCAN_DB)
	@test -n "$(LAYOUT_TOOL)" || { echo "LAYOUT_TOOL is not set"; exit 1; }
	@mkdir -p $(CHECKS)/targets
	@CHECK_DB=$(CHECK_SCAN_DB) THREADS=$(THREADS) $(LAYOUT_TOOL) -exit scripts/checks/design_targets.tcl \
		> $(CHECKS)/targets/good.log 2>&1; status=$$?; \
		grep -E '^(PASS|FAIL|design targets)' $(CHECKS)/targets/good.log \
		|| tail -n 20 $(CHECKS)/targets/good.log; exit $$status

# Each check once more on its bad input, where it must fail
checks-bad-inputs: $(SCAN_NETLIST) $(SIM_MODELS) $(SYNTH_RTL) $(CHECK_SCAN_DB) $(CHECK_ROUTED_DB)
	$(PYTHON_EXE) tests/cases/checks/clears_bad_tree.py --design design.json --out $(CHECKS)/bad/clears
	$(EXPECT_FAILURE) $(CHECKS)/bad/reset_clears.log 'core_fifo_rst_n went to 0 at' \
		$(PYTHON_EXE) scripts/checks/reset_clears.py --design $(CHECKS)/bad/clears/design.json \
		--build "$(SIM_TWO_STATE)" --models "$(SIM_MODELS)" --seeds "$(CHECK_RESET_SEEDS)" \
		--work $(CHECKS)/bad/reset_clears
	$(EXPECT_FAILURE) $(CHECKS)/bad/memory_pins.log 'din0\[[0-9]+\] has no limit under 1.0 ns' \
		env CHECK_LIBS="$(KIT_ORIGINAL_LIBS)" CHECK_DIR=$(CHECKS)/bad/memory_pins $(STA) -no_splash -exit \
		scripts/checks/memory_pin_limits.tcl
	$(PYTHON_EXE) tests/cases/checks/scan_bad_netlist.py --netlist $(SCAN_NETLIST) \
		--chains $(SCAN_ORDER) --mode cut --out $(CHECKS)/bad/cut/cieza_ifu.v
	$(EXPECT_FAILURE) $(CHECKS)/bad/cut.log '^FAIL scan shift: 1 of 8 chains' \
		$(PYTHON_EXE) scripts/checks/scan_shift.py --netlist $(CHECKS)/bad/cut/cieza_ifu.v \
		--chains $(SCAN_ORDER) --sim "$(SIM) $(SIM_GATE_FLAGS)" --models "$(SIM_MODELS)" \
		--work $(CHECKS)/bad/cut
	$(PYTHON_EXE) tests/cases/checks/scan_bad_netlist.py --netlist $(SCAN_NETLIST) \
		--chains $(SCAN_ORDER) --mode swap --out $(CHECKS)/bad/swap/cieza_ifu.v
	$(EXPECT_FAILURE) $(CHECKS)/bad/swap.log 'FAIL 2 flops hold the wrong bit' \
		$(PYTHON_EXE) scripts/checks/scan_shift.py --netlist $(CHECKS)/bad/swap/cieza_ifu.v \
		--chains $(SCAN_ORDER) --sim "$(SIM) $(SIM_GATE_FLAGS)" --models "$(SIM_MODELS)" \
		--work $(CHECKS)/bad/swap
	$(PYTHON_EXE) tests/cases/checks/reset_bad_rtl.py --out $(CHECKS)/bad/rtl
	$(EXPECT_FAILURE) $(CHECKS)/bad/reset.log '^unknown m_axi_arvalid' \
		$(PYTHON_EXE) scripts/checks/reset_x.py --rtl "$(patsubst rtl/%,$(CHECKS)/bad/rtl/%,$(SYNTH_RTL))" \
		--sim "$(SIM)" --models "$(SIM_MODELS)" --threads $(THREADS) --work $(CHECKS)/bad/reset
	$(EXPECT_FAILURE) $(CHECKS)/bad/clocks.log '^FAIL clock report: clk has no tree' \
		env CHECK_DB=$(CHECK_SCAN_DB) CHECK_CORNER=slow $(LAYOUT_TOOL) -exit scripts/checks/clock_report.tcl
	$(EXPECT_FAILURE) $(CHECKS)/bad/clock_bounds.log '^FAIL skew_axi_clk ' \
		env CHECK_DB=$(CHECK_ROUTED_DB) CHECK_CORNER=slow CHECK_SPEF=$(CHECKS)/bad/clock_bounds.spef \
		CHECK_INSERTION_LIMIT=0.1 CHECK_SKEW_LIMIT=0.001 $(LAYOUT_TOOL) -exit scripts/checks/clock_report.tcl
	CHECK_DB=$(CHECK_SCAN_DB) CHECK_BAD_DB=$(CHECKS)/bad/targets.odb $(LAYOUT_TOOL) \
		-exit tests/cases/checks/targets_bad_db.tcl > $(CHECKS)/bad/targets_db.log 2>&1 \
		|| { tail -n 20 $(CHECKS)/bad/targets_db.log; exit 1; }
	$(EXPECT_FAILURE) $(CHECKS)/bad/targets.log '^FAIL design targets: 4 items' \
		env CHECK_DB=$(CHECKS)/bad/targets.odb THREADS=$(THREADS) $(LAYOUT_TOOL) \
		-exit scripts/checks/design_targets.tcl
