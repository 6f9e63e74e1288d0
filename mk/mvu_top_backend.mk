# Top layout from the clock tree to GDS, its hand-off views and flat timing
# Included at the end of the Makefile, after mk/mvu_top.mk.

# An undefined stage command would expand to nothing, and every run here would pass unseen.
ifndef layout_stage
$(error mk/mvu_top_backend.mk needs layout_stage from the tools' make include)
endif

TOP_BACKEND_COMMON := flow/mvu_top/backend.tcl $(TOP_LAYOUT_COMMON) $(TOP_VIEW_FAST_LIB)

# $(call top_backend_stage,STAGE,SCRIPT,INPUTS,OUTPUT)
define top_backend_stage
INPUTS_top_$(1) = $(2) $(3) $(TOP_BACKEND_COMMON)
$(SUMS)/top_$(1).sum: $(3) $(TOP_VIEW_FAST_LIB) $(KIT)/kit.done
$(4): $(SUMS)/top_$(1).sum
	@mkdir -p $(TOP)/logs
	$(TOP_ENV) $$(call layout_stage,$(2),$(TOP)/logs/$(1).log)
endef

.PHONY: cts-top grt-top route-top final-top handoff-top handoff flat-timing test-flat-timing

# clock trees, global and detailed routing, fill and the hold ECO
$(eval $(call top_backend_stage,4_1_clock_tree,flow/mvu_top/clock_tree.tcl,$(TOP)/3_4_repair.odb,$(TOP)/4_1_clock_tree.odb))
$(eval $(call top_backend_stage,5_1_global_route,flow/mvu_top/global_route.tcl,$(TOP)/4_1_clock_tree.odb,$(TOP)/5_1_global_route.odb))
$(eval $(call top_backend_stage,5_2_route,flow/mvu_top/route.tcl,$(TOP)/5_1_global_route.odb,$(TOP)/5_2_route.odb))
$(eval $(call top_backend_stage,5_3_fill,flow/mvu_top/fill.tcl,$(TOP)/5_2_route.odb flow/metal_fill.json,$(TOP)/5_3_fill.odb))
$(eval $(call top_backend_stage,5_4_eco,flow/mvu_top/eco.tcl,$(TOP)/5_3_fill.odb,$(TOP)/5_4_eco.odb))
$(eval $(call top_backend_stage,6_1_final,flow/mvu_top/final.tcl,$(TOP)/5_4_eco.odb,$(TOP)/final.odb))
$(TOP)/final.def: $(TOP)/final.odb
	@test -f $@

cts-top: $(TOP)/4_1_clock_tree.odb
	@cat $(TOP)/reports/4_1_clock_tree_summary.rpt

grt-top: $(TOP)/5_1_global_route.odb
	@cat $(TOP)/reports/5_1_global_route_summary.rpt

route-top: $(TOP)/5_2_route.odb
	@cat $(TOP)/reports/5_2_route_summary.rpt

# GDS
# The partition's GDS comes first, so that the cells it was built with are the ones kept.
KLAYOUT_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
TOP_GDS_SOURCES := $(STRIPE)/final.gds $(KIT)/gds/sg13g2_stdcell.gds \
	$(KIT)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds $(KIT)/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds
TOP_GDS_LEFS := $(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef $(TOP_VIEW_LEF)
INPUTS_top_6_2_gds = flow/mvu_top/gds.py $(TOP)/final.def $(TOP_GDS_SOURCES) $(TOP_GDS_LEFS) $(KLAYOUT_MAP)
$(SUMS)/top_6_2_gds.sum: $(TOP)/final.def $(STRIPE)/final.gds $(TOP_VIEW_LEF) $(KIT)/kit.done

$(TOP)/final.gds: $(SUMS)/top_6_2_gds.sum
	$(PYTHON) flow/mvu_top/gds.py --def $(TOP)/final.def $(addprefix --lef ,$(TOP_GDS_LEFS)) \
		--map $(KLAYOUT_MAP) $(addprefix --gds ,$(TOP_GDS_SOURCES)) --top mvu_top --partition mvu_stripe --out $@ \
		> $(TOP)/logs/6_2_gds.log 2>&1 || { tail -20 $(TOP)/logs/6_2_gds.log; exit 1; }
	@tail -1 $(TOP)/logs/6_2_gds.log

final-top: $(TOP)/final.gds
	@cat $(TOP)/reports/6_1_final_summary.rpt

# hand-off views
TOP_HANDOFF := $(TOP)/handoff
$(eval $(call top_backend_stage,7_1_handoff,flow/mvu_top/handoff.tcl,$(TOP)/final.odb constraints/mvu_top.shift.sdc,$(TOP_HANDOFF)/mvu_top.spef))
$(addprefix $(TOP_HANDOFF)/mvu_top,.v .func.sdc .shift.sdc .lef): $(TOP_HANDOFF)/mvu_top.spef
	@test -f $@
$(TOP_HANDOFF)/mvu_top.gds: $(TOP)/final.gds $(TOP_HANDOFF)/mvu_top.spef
	cp $< $@

# timing view a corner, each in a session of its own, on the partition's view at that
# corner and the parasitics above
# $(call top_view,CORNER,SUFFIX,PARTITION_VIEW)
define top_view
INPUTS_top_7_2_view_$(1) = flow/mvu_top/handoff_view.tcl $(TOP)/final.odb $(TOP_HANDOFF)/mvu_top.spef $(3) \
	constraints/mvu_top.func.sdc $(TOP_BACKEND_COMMON)
$(SUMS)/top_7_2_view_$(1).sum: $(TOP)/final.odb $(TOP_HANDOFF)/mvu_top.spef $(3) $(TOP_VIEW_FAST_LIB) $(KIT)/kit.done
$(TOP_HANDOFF)/mvu_top_$(2).lib: $(SUMS)/top_7_2_view_$(1).sum
	@mkdir -p $(TOP)/logs
	$(TOP_ENV) VIEW_CORNER=$(1) $$(call layout_stage,flow/mvu_top/handoff_view.tcl,$(TOP)/logs/7_2_view_$(1).log)
endef
$(eval $(call top_view,slow,slow_1p08V_125C,$(TOP_VIEW_LIB)))
$(eval $(call top_view,typical,typ_1p20V_25C,$(TOP_VIEW_TYP_LIB)))
$(eval $(call top_view,fast,fast_1p32V_m40C,$(TOP_VIEW_FAST_LIB)))

TOP_HANDOFF_VIEWS := $(addprefix $(TOP_HANDOFF)/mvu_top,.gds .lef .v .spef .func.sdc .shift.sdc \
	_slow_1p08V_125C.lib _typ_1p20V_25C.lib _fast_1p32V_m40C.lib)

handoff-top: $(TOP_HANDOFF_VIEWS)
	@ls -l $(TOP_HANDOFF)

# both levels, every view from its final layout
handoff: handoff-stripe handoff-top

# flat timing
# Both levels' netlists and parasitics, each mode at each corner in a session of its own.
FLAT := $(TOP)/flat
STRIPE_HANDOFF := $(STRIPE)/handoff
FLAT_INPUTS := $(TOP_HANDOFF)/mvu_top.v $(TOP_HANDOFF)/mvu_top.spef \
	$(STRIPE_HANDOFF)/mvu_stripe.v $(STRIPE_HANDOFF)/mvu_stripe.spef
$(STRIPE_HANDOFF)/mvu_stripe.v $(STRIPE_HANDOFF)/mvu_stripe.spef: $(STRIPE_HANDOFF)/mvu_stripe.lef
	@test -f $@
FLAT_ENV = FLAT_KIT=$(KIT) FLAT_TOP_NETLIST=$(TOP_HANDOFF)/mvu_top.v FLAT_TOP_SPEF=$(TOP_HANDOFF)/mvu_top.spef \
	FLAT_PARTITION_NETLIST=$(STRIPE_HANDOFF)/mvu_stripe.v FLAT_PARTITION_SPEF=$(STRIPE_HANDOFF)/mvu_stripe.spef

# $(call flat_run,MODE,CORNER,SDC,OUT_DIR), in a subshell, so that a failed run ends only its own
flat_run = ( $(FLAT_ENV) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(3) FLAT_OUT=$(4) \
	$(call layout_stage,scripts/flat_timing.tcl,$(4)/$(1)_$(2).log) )

flat-timing: $(FLAT_INPUTS)
	@rm -rf $(FLAT) && mkdir -p $(FLAT)
	@failed=0; for mode in func shift; do for corner in slow fast; do \
		$(call flat_run,$${mode},$${corner},constraints/mvu_top.$${mode}.sdc,$(FLAT)) || failed=1; \
		cat $(FLAT)/$${mode}_$$corner.summary 2>/dev/null \
			|| { echo "$$mode $$corner: no result, see $(FLAT)/$${mode}_$$corner.log"; failed=1; }; \
	done; done; exit $$failed

# Flat timing must fail on a core clock tightened by tests/cases/flat_tight_period.sed.
FLAT_CASES := $(TOP)/flat_cases
test-flat-timing: $(FLAT_INPUTS)
	@rm -rf $(FLAT_CASES) && mkdir -p $(FLAT_CASES)
	@sed -f tests/cases/flat_tight_period.sed constraints/mvu_top.func.sdc > $(FLAT_CASES)/tight_period.sdc
	@if $(call flat_run,func,slow,$(FLAT_CASES)/tight_period.sdc,$(FLAT_CASES)); then \
		echo "flat timing passed a tightened period"; exit 1; fi
	@grep -E "^func slow setup wns_ns -" $(FLAT_CASES)/func_slow.summary
	@echo "flat timing fails on a tightened period"
