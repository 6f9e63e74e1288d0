# Top layout through placement, on the partition's views
# Included at the end of the Makefile, which sets TOP, STRIPE, SUMS and KIT and includes the tools.

TOP_SDC ?= constraints/mvu_top.func.sdc
TOP_VIEW_LEF := $(TOP)/views/mvu_stripe.lef
TOP_VIEW_LIB := $(TOP)/views/mvu_stripe_slow_1p08V_125C.lib
TOP_VIEW_TYP_LIB := $(TOP)/views/mvu_stripe_typ_1p20V_25C.lib
TOP_VIEW_FAST_LIB := $(TOP)/views/mvu_stripe_fast_1p32V_m40C.lib
TOP_ENV = TOP_OUT=$(TOP) TOP_NETLIST=$(TOP)/synth.v TOP_SDC=$(TOP_SDC) PARTITION_HANDOFF=$(STRIPE)/handoff
TOP_LAYOUT_COMMON := flow/mvu_top/common.tcl flow/mvu_top/settings.tcl tools/tools.mk \
	$(TOP_SDC) $(SUMS)/kit.sum

.PHONY: views-top floorplan-top place-top

# $(call top_stage,STAGE,SCRIPT,INPUTS,OUTPUT)
define top_stage
INPUTS_top_$(1) = $(2) $(3) $(TOP_LAYOUT_COMMON)
$(SUMS)/top_$(1).sum: $(3) $(KIT)/kit.done
$(4): $(SUMS)/top_$(1).sum
	@mkdir -p $(TOP)/logs
	$(TOP_ENV) $$(call layout_stage,$(2),$(TOP)/logs/$(1).log)
endef

# partition views
# The routed partition's hand-off gives the abstract and a timing view a corner.
PARTITION_VIEWS := $(STRIPE)/handoff/mvu_stripe.lef \
	$(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(STRIPE)/handoff/mvu_stripe_$(corner).lib \
	$(STRIPE)/handoff/mvu_stripe_$(corner).clock)
$(filter %.lib %.clock,$(PARTITION_VIEWS)): $(STRIPE)/handoff/mvu_stripe.lef handoff-stripe
$(eval $(call top_stage,1_views,flow/mvu_top/views.tcl,$(PARTITION_VIEWS),$(TOP_VIEW_LEF)))
$(TOP_VIEW_LIB) $(TOP_VIEW_TYP_LIB) $(TOP_VIEW_FAST_LIB): $(TOP_VIEW_LEF)
	@test -f $@

# floorplan, grid and scan swap
$(eval $(call top_stage,2_1_floorplan,flow/mvu_top/floorplan.tcl,$(TOP)/synth.v $(TOP_VIEW_LEF) $(TOP_VIEW_LIB),$(TOP)/2_1_floorplan.odb))
$(eval $(call top_stage,2_2_grid,flow/mvu_top/grid.tcl,$(TOP)/2_1_floorplan.odb,$(TOP)/2_2_grid.odb))
$(eval $(call top_stage,2_3_scan_swap,flow/mvu_top/scan_swap.tcl,$(TOP)/2_2_grid.odb,$(TOP)/2_3_scan_swap.odb))

# placement
$(eval $(call top_stage,3_1_global_place,flow/mvu_top/global_place.tcl,$(TOP)/2_3_scan_swap.odb,$(TOP)/3_1_global_place.odb))
$(eval $(call top_stage,3_2_scan_stitch,flow/mvu_top/scan_stitch.tcl,$(TOP)/3_1_global_place.odb,$(TOP)/3_2_scan_stitch.odb))
$(eval $(call top_stage,3_3_place,flow/mvu_top/place.tcl,$(TOP)/3_2_scan_stitch.odb,$(TOP)/3_3_place.odb))
$(eval $(call top_stage,3_4_repair,flow/mvu_top/repair.tcl,$(TOP)/3_3_place.odb,$(TOP)/3_4_repair.odb))
$(eval $(call top_stage,3_5_report,flow/mvu_top/report_placed.tcl,$(TOP)/3_4_repair.odb,$(TOP)/reports/3_placed_summary.rpt))

views-top: $(TOP_VIEW_LEF) $(TOP_VIEW_TYP_LIB) $(TOP_VIEW_FAST_LIB)

floorplan-top: $(TOP)/2_3_scan_swap.odb

place-top: $(TOP)/reports/3_placed_summary.rpt
	@cat $<
