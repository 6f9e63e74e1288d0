# Partition from the clock tree to GDS, and its hand-off views
# Included at the end of the Makefile, which sets STRIPE, SUMS, KIT, STRIPE_ENV and
# LAYOUT_COMMON and includes the tools.

KLAYOUT ?= klayout
HANDOFF := $(STRIPE)/handoff
BACKEND_COMMON = flow/corners.tcl $(LAYOUT_COMMON)

.PHONY: cts-stripe route-stripe gds-stripe handoff-stripe stages-stripe clock-stripe test-backend-checks

# $(call backend_stage,STAGE,SCRIPT,INPUT,OUTPUT,FURTHER_INPUTS)
define backend_stage
INPUTS_stripe_$(1) = $(2) $(3) $(5) $(BACKEND_COMMON)
$(SUMS)/stripe_$(1).sum: $(3) $(KIT)/kit.done
$(4): $(SUMS)/stripe_$(1).sum
	@mkdir -p $(STRIPE)/logs
	$(STRIPE_ENV) $$(call layout_stage,$(2),$(STRIPE)/logs/$(1).log)
endef

# clock tree and repair
$(eval $(call backend_stage,4_1_cts,flow/cts.tcl,$(STRIPE)/3_4_repair.odb,$(STRIPE)/4_1_cts.odb))
$(eval $(call backend_stage,4_2_cts_repair,flow/cts_repair.tcl,$(STRIPE)/4_1_cts.odb,$(STRIPE)/4_2_cts_repair.odb))

cts-stripe: $(STRIPE)/4_2_cts_repair.odb
	@cat $(STRIPE)/reports/4_1_cts.figures $(STRIPE)/reports/4_2_cts_repair.figures

# routing and fill
$(eval $(call backend_stage,5_1_global_route,flow/global_route.tcl,$(STRIPE)/4_2_cts_repair.odb,$(STRIPE)/5_1_global_route.odb))
$(eval $(call backend_stage,5_2_route,flow/route.tcl,$(STRIPE)/5_1_global_route.odb,$(STRIPE)/5_2_route.odb,tools/routed_repair.tcl))
$(eval $(call backend_stage,5_3_fill,flow/fill.tcl,$(STRIPE)/5_2_route.odb,$(STRIPE)/5_3_fill.odb))
$(eval $(call backend_stage,5_4_metal_fill,flow/metal_fill.tcl,$(STRIPE)/5_3_fill.odb,$(STRIPE)/final.odb,flow/metal_fill.json))

route-stripe: $(STRIPE)/final.odb
	@cat $(STRIPE)/reports/5_4_final.figures

# GDS, streamed by KLayout with the kit's layer map and layouts
KIT_MAP := $(KIT_PLATFORM)/sg13g2.map
GDS_LEFS = $(abspath $(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef \
	$(foreach master,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,$(KIT)/lef/$(master).lef))
GDS_LAYOUTS = $(abspath $(KIT)/gds/sg13g2_stdcell.gds \
	$(foreach master,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,$(KIT)/gds/$(master).gds))
INPUTS_stripe_gds = flow/gds.py $(STRIPE)/final.odb $(KIT_MAP) $(SUMS)/kit.sum
$(SUMS)/stripe_gds.sum: $(STRIPE)/final.odb $(KIT)/kit.done

$(STRIPE)/final.gds: $(SUMS)/stripe_gds.sum
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(STRIPE)/final.def -rd out=$@ -rd map_file=$(KIT_MAP) \
		-rd lefs="$(GDS_LEFS)" -rd layouts="$(GDS_LAYOUTS)" > $(STRIPE)/logs/6_gds.log 2>&1 \
		|| { tail -20 $(STRIPE)/logs/6_gds.log; exit 1; }
	@tail -1 $(STRIPE)/logs/6_gds.log

gds-stripe: $(STRIPE)/final.gds

# hand-off views: abstract, netlist, parasitics, constraints, and a timing view a corner
HANDOFF_CORNERS := slow typical fast
HANDOFF_ENV = $(STRIPE_ENV) HANDOFF_DIR=$(HANDOFF)
INPUTS_stripe_6_handoff = flow/handoff.tcl $(STRIPE)/final.odb constraints/mvu_stripe.shift.sdc $(BACKEND_COMMON)
$(SUMS)/stripe_6_handoff.sum: $(STRIPE)/final.odb $(KIT)/kit.done
$(HANDOFF)/mvu_stripe.lef: $(SUMS)/stripe_6_handoff.sum
	@mkdir -p $(STRIPE)/logs
	$(HANDOFF_ENV) $(call layout_stage,flow/handoff.tcl,$(STRIPE)/logs/6_handoff.log)

# $(call handoff_view,CORNER)
define handoff_view
INPUTS_stripe_view_$(1) = flow/handoff_view.tcl $(STRIPE)/final.odb $(BACKEND_COMMON)
$(SUMS)/stripe_view_$(1).sum: $(STRIPE)/final.odb $(KIT)/kit.done
$(STRIPE)/reports/6_view_$(1).figures: $(SUMS)/stripe_view_$(1).sum
	@mkdir -p $(STRIPE)/logs
	$(HANDOFF_ENV) VIEW_CORNER=$(1) $$(call layout_stage,flow/handoff_view.tcl,$(STRIPE)/logs/6_view_$(1).log)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,$(corner))))

$(HANDOFF)/mvu_stripe.gds: $(STRIPE)/final.gds
	@mkdir -p $(@D)
	cp $< $@

STRIPE_HANDOFF_VIEWS := $(addprefix $(HANDOFF)/mvu_stripe,.gds .lef .v .spef .func.sdc .shift.sdc \
	_slow_1p08V_125C.lib _typ_1p20V_25C.lib _fast_1p32V_m40C.lib)

# The top's partition views depend on this target, so the Liberty files are reached
# through their figures, never named here.
handoff-stripe: $(HANDOFF)/mvu_stripe.lef $(HANDOFF)/mvu_stripe.gds \
	$(foreach corner,$(HANDOFF_CORNERS),$(STRIPE)/reports/6_view_$(corner).figures)
	@ls -l $(HANDOFF)

# figures of every stage, for the runs table
stages-stripe:
	@$(PYTHON) scripts/stage_figures.py $(STRIPE)/reports

# Each check of these stages must fail on its bad input under tests/cases.
BACKEND_CASES := $(STRIPE)/cases/backend
test-backend-checks: $(STRIPE)/final.odb
	@mkdir -p $(BACKEND_CASES)/route_gate
	@cp $(STRIPE)/4_2_cts_repair.odb $(BACKEND_CASES)/route_gate/
	@if ( $(STRIPE_ENV) OUT_DIR=$(BACKEND_CASES)/route_gate FLOW_SETTINGS=tests/cases/route_gate_settings.tcl \
		$(call layout_stage,flow/global_route.tcl,$(BACKEND_CASES)/route_gate/check.log) ) > /dev/null; then \
		echo "the global route's gate passed a route over its limits"; exit 1; fi
	@grep -H "global route: overflow" $(BACKEND_CASES)/route_gate/check.log
	@if $(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(STRIPE)/final.def -rd out=$(BACKEND_CASES)/no_sram.gds \
		-rd map_file=$(KIT_MAP) -rd lefs="$(GDS_LEFS)" -rd layouts="$(abspath $(KIT)/gds/sg13g2_stdcell.gds)" \
		> $(BACKEND_CASES)/no_sram.log 2>&1; then \
		echo "the GDS passed without the SRAM layouts"; exit 1; fi
	@grep -H "gds: no layout" $(BACKEND_CASES)/no_sram.log
	@if $(PYTHON) scripts/stage_figures.py tests/cases/stage_figures_no_drc > $(BACKEND_CASES)/no_drc.log 2>&1; then \
		echo "the stage table passed figures without a DRC count"; exit 1; fi
	@grep -H "lacks drc" $(BACKEND_CASES)/no_drc.log
	@echo "the global route's gate, the GDS and the stage table fail on their bad inputs"

# clock insertion delay, skew and bank lead of the final layout, a corner a session
CLOCK_CORNERS := slow fast
define clock_figures
INPUTS_stripe_clock_$(1) = flow/clock_figures.tcl $(STRIPE)/final.odb $(BACKEND_COMMON)
$(SUMS)/stripe_clock_$(1).sum: $(STRIPE)/final.odb $(KIT)/kit.done
$(STRIPE)/reports/7_clock_$(1).figures: $(SUMS)/stripe_clock_$(1).sum
	@mkdir -p $(STRIPE)/logs
	$(STRIPE_ENV) CLOCK_CORNER=$(1) $$(call layout_stage,flow/clock_figures.tcl,$(STRIPE)/logs/7_clock_$(1).log)
endef
$(foreach corner,$(CLOCK_CORNERS),$(eval $(call clock_figures,$(corner))))

# the same registers' mean arrival under the timing view's SDC, which has no port drivers
define view_latency
INPUTS_stripe_view_latency_$(1) = flow/view_latency.tcl $(STRIPE)/final.odb $(STRIPE)/mvu_stripe.view_$(1).sdc $(BACKEND_COMMON)
$(SUMS)/stripe_view_latency_$(1).sum: $(STRIPE)/final.odb $(STRIPE)/reports/6_view_$(1).figures $(KIT)/kit.done
$(STRIPE)/reports/7_view_latency_$(1).figures: $(SUMS)/stripe_view_latency_$(1).sum
	@mkdir -p $(STRIPE)/logs
	$(STRIPE_ENV) CLOCK_CORNER=$(1) $$(call layout_stage,flow/view_latency.tcl,$(STRIPE)/logs/7_view_latency_$(1).log)
endef
$(foreach corner,$(CLOCK_CORNERS),$(eval $(call view_latency,$(corner))))

clock-stripe: $(foreach corner,$(CLOCK_CORNERS),$(STRIPE)/reports/7_clock_$(corner).figures \
		$(STRIPE)/reports/7_view_latency_$(corner).figures)
	@cat $^
