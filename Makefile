# Cieza-IFU build

# The design's thread count and the layout's own worker threads
THREADS ?= 6
LAYOUT_THREADS ?= 8

-include tools/tools.mk

LAYOUT_TOOL ?=
PYTHON_EXE ?= python3
PICTURE_TOOL ?=

NETLIST ?= build/synth/cieza_ifu.v
SDC_FILE ?= constraints/cieza_ifu.sdc
KIT_DIR ?= build/kit
LAYOUT_HOOKS ?= tools/layout_hooks
LAYOUT ?= build/layout
LAYOUT_DIR := $(LAYOUT)
STAMPS := $(LAYOUT)/stamps
LOGS := $(LAYOUT)/logs
export NETLIST SDC_FILE KIT_DIR LAYOUT_THREADS LAYOUT_HOOKS LAYOUT_DIR

SDC_INPUTS := $(sort $(SDC_FILE) $(wildcard constraints/*.sdc))
MACRO_VIEWS := $(sort $(KIT_SRAM_LIBS) $(KIT_SRAM_LEFS))
COMMON := flow/settings.tcl flow/load.tcl $(SDC_INPUTS) $(MACRO_VIEWS)

.DEFAULT_GOAL := all
.PHONY: all synth outline floorplan place report scan cts global-route route final gds picture \
	check-floorplan clean FORCE equivalence ci readme-picture signoff kit
all: report gds picture

synth: $(NETLIST)

# Run-time copies of the memory views, which synthesis, layout and sign-off read
kit: $(KIT_VIEWS)

# Core and die from the synthesized cell area and the memory rows
outline: $(NETLIST) flow/settings.tcl flow/query.tcl | $(LOGS)
	@test -n "$(LAYOUT_TOOL)" || { echo "LAYOUT_TOOL is not set"; exit 1; }
	@$(LAYOUT_TOOL) -exit scripts/outline.tcl > $(LOGS)/outline.log 2>&1 \
		|| { tail -n 30 $(LOGS)/outline.log; exit 1; }
	@sed -n '/^cell_area_um2/,$$p' $(LOGS)/outline.log

# Each stage runs again only when the digest of its inputs changes. The
# digest file is rewritten only then, so a touched file costs nothing.
define stage
$(STAMPS)/$(1).sha: $(2) $(wildcard $(LAYOUT_HOOKS)/$(1).tcl $(LAYOUT_HOOKS)/$(1)_end.tcl) FORCE | $(STAMPS) $(LOGS)
	@sha256sum $(2) $(wildcard $(LAYOUT_HOOKS)/$(1).tcl $(LAYOUT_HOOKS)/$(1)_end.tcl) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(LAYOUT)/$(1).odb: $(STAMPS)/$(1).sha
	@test -n "$$(LAYOUT_TOOL)" || { echo "LAYOUT_TOOL is not set"; exit 1; }
	@echo "$(1)"
	@start=$$$$(date +%s); \
	$$(LAYOUT_TOOL) -exit flow/$(3).tcl > $(LOGS)/$(1).log 2>&1 \
		|| { tail -n 30 $(LOGS)/$(1).log; exit 1; }; \
	echo "$(1): $$$$(( $$$$(date +%s) - start )) s"
endef

$(eval $(call stage,1_floorplan,flow/floorplan.tcl $(NETLIST) $(COMMON),floorplan))
$(eval $(call stage,2_macros,flow/macros.tcl flow/query.tcl $(LAYOUT)/1_floorplan.odb $(COMMON),macros))
$(eval $(call stage,3_pins,flow/pins.tcl flow/query.tcl flow/slices.tcl $(LAYOUT)/2_macros.odb $(COMMON),pins))
$(eval $(call stage,4_scan,flow/scan.tcl $(LAYOUT)/3_pins.odb $(COMMON),scan))
$(eval $(call stage,5_taps,flow/taps.tcl $(LAYOUT)/4_scan.odb $(COMMON),taps))
$(eval $(call stage,6_grid,flow/grid.tcl $(LAYOUT)/5_taps.odb $(COMMON),grid))
$(eval $(call stage,7_global_place,flow/global_place.tcl flow/query.tcl $(LAYOUT)/6_grid.odb $(COMMON),global_place))
$(eval $(call stage,8_repair,flow/repair.tcl flow/htree.tcl flow/query.tcl $(LAYOUT)/7_global_place.odb $(COMMON),repair))
$(eval $(call stage,9_detail_place,flow/detail_place.tcl flow/query.tcl $(LAYOUT)/8_repair.odb $(COMMON),detail_place))
$(eval $(call stage,10_scan_chains,flow/scan_chains.tcl $(LAYOUT)/9_detail_place.odb $(COMMON),scan_chains))
$(eval $(call stage,11_cts,flow/cts.tcl flow/htree.tcl flow/query.tcl $(LAYOUT)/10_scan_chains.odb $(COMMON),cts))
$(eval $(call stage,12_global_route,flow/global_route.tcl flow/htree.tcl flow/query.tcl $(LAYOUT)/11_cts.odb $(COMMON),global_route))
$(eval $(call stage,13_antennas,flow/antennas.tcl $(LAYOUT)/12_global_route.odb $(COMMON),antennas))
$(eval $(call stage,14_detail_route,flow/detail_route.tcl flow/query.tcl $(LAYOUT)/13_antennas.odb $(COMMON),detail_route))
$(eval $(call stage,15_route_repair,flow/route_repair.tcl flow/query.tcl flow/htree.tcl $(LAYOUT)/14_detail_route.odb $(COMMON),route_repair))
$(eval $(call stage,15_enables,flow/enables.tcl $(LAYOUT)/15_route_repair.odb $(COMMON),enables))
$(eval $(call stage,16_fill,flow/fill.tcl $(LAYOUT)/15_enables.odb $(COMMON),fill))
$(eval $(call stage,final,flow/final.tcl flow/query.tcl $(LAYOUT)/16_fill.odb $(COMMON),final))

floorplan: $(LAYOUT)/6_grid.odb
place: $(LAYOUT)/9_detail_place.odb
report: $(LAYOUT)/reports/summary.rpt
scan: $(LAYOUT)/10_scan_chains.odb
cts: $(LAYOUT)/11_cts.odb
global-route: $(LAYOUT)/12_global_route.odb $(LAYOUT)/reports/congestion.png
route: $(LAYOUT)/14_detail_route.odb
final: $(LAYOUT)/final.odb
gds: $(LAYOUT)/final.gds

# The detailed placement stage writes its DEF and netlist beside the database
$(LAYOUT)/9_detail_place.def: $(LAYOUT)/9_detail_place.odb ;
$(LAYOUT)/9_detail_place.v: $(LAYOUT)/9_detail_place.odb ;
$(LAYOUT)/final.v: $(LAYOUT)/final.odb ;

# The last netlist of the flow, proved equal to the RTL
EQ_LAST_NETLIST ?= $(LAYOUT)/final.v
equivalence: $(EQ_LAST_NETLIST)
	$(MAKE) $(EQ_DIR)/equivalent EQ_NETLIST=$(EQ_LAST_NETLIST)

# Landing checks, the README's test command
ci:
	scripts/ci.sh

# The block from this checkout to GDS, then the sign-off command and the
# project's own checks, the reset clear watch on each ECO revision's tree, and
# the same for each ECO revision on the base's routed layout. The revisions' netlists are synthesized beside the base
# layout. The checks and the revisions' layouts run one after the other,
# because each make refreshes the base's stage digests and two at once
# collide on them. Sign-off runs, each in a folder of its own, also go one at
# a time: three at once ran out of the machine's 47 GB and one was killed.
# Any step failing fails the target, and the others still run.
SIGNOFF_OUT ?= build/signoff/full
SIGNOFF_ARGS ?=
signoff:
	@status=0; \
	$(MAKE) kit || exit 1; \
	$(MAKE) eco1-synth eco2-synth SYNTH_JOBS=4 > build/eco_synth.log 2>&1 & synth=$$!; \
	$(MAKE) gds views || exit 1; \
	mkdir -p $(SIGNOFF_OUT); \
	signoff run signoff/cieza_ifu.toml --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) > $(SIGNOFF_OUT).log 2>&1 & base=$$!; \
	wait $$synth || { status=1; tail -n 20 build/eco_synth.log; }; \
	$(MAKE) checks || status=1; \
	for revision in eco1 eco2; do \
		$(MAKE) $$revision-tree > /dev/null && \
		$(MAKE) check-reset-clears CHECK_DESIGN=build/$$revision/tree/design.json || status=1; \
	done; \
	revisions=""; \
	for revision in eco1 eco2; do \
		if $(MAKE) $$revision-gds > build/$$revision-gds.log 2>&1; then \
			revisions="$$revisions $$revision"; \
		else \
			status=1; tail -n 20 build/$$revision-gds.log; \
		fi; \
	done; \
	wait $$base || status=1; \
	for revision in $$revisions; do \
		mkdir -p $(SIGNOFF_OUT)_$$revision; \
		signoff run signoff/cieza_ifu_$$revision.toml --out $(SIGNOFF_OUT)_$$revision $(SIGNOFF_ARGS) \
			> $(SIGNOFF_OUT)_$$revision.log 2>&1 || status=1; \
	done; \
	for out in $(SIGNOFF_OUT) $(SIGNOFF_OUT)_eco1 $(SIGNOFF_OUT)_eco2; do \
		echo "== $$out"; tail -n 40 $$out.log 2>/dev/null || echo "no sign-off run"; \
	done; \
	exit $$status

include scripts/checks/checks.mk

# ECO revisions and hand-off views
-include eco/eco.mk
-include scripts/views/views.mk

REPORT_INPUTS := flow/report.tcl flow/query.tcl $(LAYOUT)/9_detail_place.odb $(COMMON) \
	$(wildcard $(LAYOUT_HOOKS)/report.tcl)
$(STAMPS)/report.sha: $(REPORT_INPUTS) FORCE | $(STAMPS) $(LOGS)
	@sha256sum $(REPORT_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LAYOUT)/reports/summary.rpt: $(STAMPS)/report.sha
	@test -n "$(LAYOUT_TOOL)" || { echo "LAYOUT_TOOL is not set"; exit 1; }
	$(LAYOUT_TOOL) -exit flow/report.tcl > $(LOGS)/report.log 2>&1 \
		|| { tail -n 30 $(LOGS)/report.log; exit 1; }
	@cat $(LAYOUT)/reports/summary.rpt

# Overflow left by global routing, over the die and the memories
$(LAYOUT)/reports/congestion.png: scripts/congestion_map.py $(LAYOUT)/12_global_route.odb
	$(PYTHON_EXE) scripts/congestion_map.py --report $(LAYOUT)/reports/congestion.rpt \
		--outline $(LAYOUT)/reports/outline_boxes.txt --out $@

# The final stage writes its DEF beside the database
$(LAYOUT)/final.def: $(LAYOUT)/final.odb ;

# GDS from the final DEF, the cells' and the memories' own layouts
$(LAYOUT)/final.gds: scripts/merge_gds.py $(LAYOUT)/final.def $(MACRO_VIEWS)
	$(PYTHON_EXE) scripts/merge_gds.py --def $(LAYOUT)/final.def --kit-dir $(KIT_DIR) --out $@ \
		> $(LOGS)/gds.log 2>&1 || { tail -n 30 $(LOGS)/gds.log; exit 1; }
	@tail -n 3 $(LOGS)/gds.log

PICTURE_INPUTS := scripts/picture.tcl flow/settings.tcl $(LAYOUT)/final.def $(MACRO_VIEWS)
$(STAMPS)/picture.sha: $(PICTURE_INPUTS) FORCE | $(STAMPS) $(LOGS)
	@sha256sum $(PICTURE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LAYOUT)/cieza_ifu.png: $(STAMPS)/picture.sha
	@test -n "$(PICTURE_TOOL)" || { echo "PICTURE_TOOL is not set"; exit 1; }
	QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -exit scripts/picture.tcl > $(LOGS)/picture.log 2>&1 \
		|| { tail -n 30 $(LOGS)/picture.log; exit 1; }

picture: $(LAYOUT)/cieza_ifu.png

# The README's pictures, drawn from the routed layout and the global route's
# congestion report, and committed
readme-picture: $(LAYOUT)/final.def $(LAYOUT)/reports/congestion.png
	@test -n "$(PICTURE_TOOL)" || { echo "PICTURE_TOOL is not set"; exit 1; }
	LAYOUT_DEF=$(LAYOUT)/final.def PICTURE_WIDTH=800 PICTURE_FILE=doc/images/routed_layout.png \
		QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -exit scripts/picture.tcl > $(LOGS)/readme_picture.log 2>&1 \
		|| { tail -n 30 $(LOGS)/readme_picture.log; exit 1; }
	cp $(LAYOUT)/reports/congestion.png doc/images/congestion_map.png

check-floorplan: $(LAYOUT)/9_detail_place.odb
	@test -n "$(LAYOUT_TOOL)" || { echo "LAYOUT_TOOL is not set"; exit 1; }
	$(LAYOUT_TOOL) -exit scripts/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL)|^floorplan check' $(LOGS)/check_floorplan.log \
		|| tail -n 30 $(LOGS)/check_floorplan.log; exit $$status

$(STAMPS) $(LOGS):
	@mkdir -p $@

FORCE:

clean:
	rm -rf $(LAYOUT) build/synth
