# Hand-off views of the routed block

VIEWS_DIR ?= $(LAYOUT)/views
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES := func shift
VIEW_COMMON := scripts/views/load.tcl flow/settings.tcl
ECO1_LAYOUT ?= build/eco1/layout
ECO2_LAYOUT ?= build/eco2/layout

.PHONY: views views-base views-eco1 views-eco2 views-all views-update

# A view step runs again only when the digest of its inputs and settings
# changes. Arguments: views folder, step, inputs, script, outputs, settings.
define view_step
$(1)/stamps/$(2).sha: $(3) $(4) FORCE | $(1)/stamps $(1)/logs
	@{ echo "$(6)"; sha256sum $(3) $(4); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(5) &: $(1)/stamps/$(2).sha
	@test -n "$$(LAYOUT_TOOL)" || { echo "LAYOUT_TOOL is not set"; exit 1; }
	@start=$$$$(date +%s); \
	env VIEWS_DIR=$(1) $(6) $$(LAYOUT_TOOL) -exit $(4) > $(1)/logs/$(2).log 2>&1 \
		|| { tail -n 30 $(1)/logs/$(2).log; exit 1; }; \
	echo "$(1) $(2): $$$$(( $$$$(date +%s) - start )) s"
endef

# The GDS is copied beside the other views
define view_gds
$(1)/cieza_ifu.gds: $(2)
	@mkdir -p $(1)
	@cmp -s $$< $$@ || cp $$< $$@
	@touch $$@
endef

# Every view of one revision. Arguments: revision, database, GDS, views folder.
define revision_views
$(eval $(call view_step,$(4),lef,$(VIEW_COMMON) $(2),scripts/views/lef.tcl,\
	$(4)/cieza_ifu.lef,VIEW_DB=$(2)))
$(eval $(call view_step,$(4),netlist,$(VIEW_COMMON) $(2),scripts/views/netlist.tcl,\
	$(4)/cieza_ifu.v $(4)/cieza_ifu.pg.v,VIEW_DB=$(2)))
$(eval $(call view_step,$(4),scan,$(VIEW_COMMON) $(2),scripts/views/scan.tcl,\
	$(4)/cieza_ifu.scan.rpt,VIEW_DB=$(2)))
$(foreach corner,$(VIEW_CORNERS),\
	$(eval $(call view_step,$(4),spef_$(corner),$(VIEW_COMMON) $(2),scripts/views/spef.tcl,\
		$(4)/cieza_ifu_$(corner).spef,VIEW_DB=$(2) VIEW_CORNER=$(corner)))\
	$(eval $(call view_step,$(4),liberty_$(corner),\
		$(VIEW_COMMON) $(2) $(4)/cieza_ifu_$(corner).spef $(SDC_INPUTS) $(MACRO_VIEWS),\
		scripts/views/liberty.tcl,$(4)/cieza_ifu_$(corner).lib $(4)/cieza_ifu_$(corner).clock.rpt,\
		VIEW_DB=$(2) VIEW_CORNER=$(corner))))
$(foreach mode,$(VIEW_MODES),\
	$(eval $(call view_step,$(4),sdc_$(mode),\
		$(VIEW_COMMON) $(2) $(foreach corner,$(VIEW_CORNERS),$(4)/cieza_ifu_$(corner).spef) \
		$(SDC_INPUTS) $(MACRO_VIEWS),scripts/views/sdc.tcl,$(4)/cieza_ifu_$(mode).sdc,\
		VIEW_DB=$(2) VIEW_MODE=$(mode) 'VIEW_CORNERS=$(VIEW_CORNERS)')))
$(eval $(call view_gds,$(4),$(3)))
$(eval views-$(1): $(4)/cieza_ifu.lef $(4)/cieza_ifu.v $(4)/cieza_ifu.scan.rpt $(4)/cieza_ifu.gds \
	$(foreach corner,$(VIEW_CORNERS),$(4)/cieza_ifu_$(corner).lib) \
	$(foreach mode,$(VIEW_MODES),$(4)/cieza_ifu_$(mode).sdc))
$(eval $(4)/stamps $(4)/logs: ; @mkdir -p $$@)
endef

$(call revision_views,base,$(LAYOUT)/final.odb,$(LAYOUT)/final.gds,$(VIEWS_DIR))
$(call revision_views,eco1,$(ECO1_LAYOUT)/final.odb,$(ECO1_LAYOUT)/final.gds,$(ECO1_LAYOUT)/views)
$(call revision_views,eco2,$(ECO2_LAYOUT)/final.odb,$(ECO2_LAYOUT)/final.gds,$(ECO2_LAYOUT)/views)

# The base, and each ECO revision whose routed database exists
views: views-base \
	$(if $(wildcard $(ECO1_LAYOUT)/final.odb),views-eco1) \
	$(if $(wildcard $(ECO2_LAYOUT)/final.odb),views-eco2)

# Both ECO layouts first, then the views of all three revisions
views-all: eco1-gds eco2-gds
	$(MAKE) views-base views-eco1 views-eco2

# The committed abstract and timing models, copied from the base revision's
# views, which sign-off compares them with
views-update: $(VIEWS_DIR)/cieza_ifu.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/cieza_ifu_$(corner).lib)
	@mkdir -p views
	cp $^ views/

