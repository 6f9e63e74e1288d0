# Magdalena-MVU build

include tools/tools.mk

PYTHON ?= python3
OPENROAD ?= openroad
BUILD := build
KIT := $(BUILD)/kit
STRIPE := $(BUILD)/mvu_stripe
TOP := $(BUILD)/mvu_top
SUMS := $(BUILD)/flow/sums

.PHONY: kit synth-stripe synth-top floorplan-stripe place-stripe check-stripe test-checks FORCE
.DELETE_ON_ERROR:

# content sums
# A sum is rewritten only when the content of its inputs changes, so a stage that
# depends on it reruns on new content and never on a new date alone.
$(SUMS)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ echo "$(TOOL_VERSIONS)"; sha256sum $(INPUTS_$*); } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# kit
KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KIT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SOURCES := $(wildcard $(foreach view,lef lib gds verilog cdl,$(KIT_CELLS)/$(view)/* $(KIT_SRAM)/$(view)/* \
	$(KIT_PLATFORM)/$(view)/sg13g2_stdcell* $(KIT_PLATFORM)/$(view)/sg13g2_tech* $(KIT_PLATFORM)/$(view)/RM_*)) \
	$(KIT_PLATFORM)/setRC.tcl $(KIT_PLATFORM)/rcx_patterns.rules
INPUTS_kit = flow/kit_setup.sh $(KIT_SOURCES)

$(KIT)/kit.done: $(SUMS)/kit.sum
	flow/kit_setup.sh $(KIT)
	touch $@

kit: $(KIT)/kit.done

# synthesis
design_files = $(if $(wildcard $(1)),$(filter-out +incdir+%,$(shell $(PYTHON) scripts/design_files.py $(1))))
SYNTH_COMMON := tools/synth.tcl tools/tools.mk flow/settings.tcl scripts/design_files.py $(SUMS)/kit.sum

INPUTS_stripe_synth = designs/mvu_stripe.json $(call design_files,designs/mvu_stripe.json) \
	constraints/mvu_stripe.func.sdc $(SYNTH_COMMON)
$(SUMS)/stripe_synth.sum: $(KIT)/kit.done

$(STRIPE)/synth.v: $(SUMS)/stripe_synth.sum
	@mkdir -p $(STRIPE)
	$(PYTHON) scripts/design_files.py designs/mvu_stripe.json > $(STRIPE)/files.f
	$(call synthesize,mvu_stripe,$(STRIPE)/files.f,constraints/mvu_stripe.func.sdc,$(STRIPE))
	$(PYTHON) scripts/count_cells.py $@ --top mvu_stripe > $(STRIPE)/cell_count.txt

synth-stripe: $(STRIPE)/synth.v
	@cat $(STRIPE)/cell_count.txt

INPUTS_top_synth = design.json $(call design_files,design.json) \
	constraints/mvu_top.func.sdc $(SYNTH_COMMON)
$(SUMS)/top_synth.sum: $(KIT)/kit.done

# The partition is a black box here, so the count is the top's own cells.
$(TOP)/synth.v: $(SUMS)/top_synth.sum
	@mkdir -p $(TOP)
	$(PYTHON) scripts/design_files.py design.json > $(TOP)/files.f
	$(call synthesize,mvu_top,$(TOP)/files.f,constraints/mvu_top.func.sdc,$(TOP),mvu_stripe)
	$(PYTHON) scripts/count_cells.py $@ --top mvu_top > $(TOP)/cell_count.txt

synth-top: $(TOP)/synth.v
	@cat $(TOP)/cell_count.txt

# partition layout, one database and DEF a stage
STRIPE_ENV = DESIGN=mvu_stripe OUT_DIR=$(STRIPE) NETLIST=$(STRIPE)/synth.v SDC=constraints/mvu_stripe.flow.sdc
LAYOUT_COMMON := flow/common.tcl flow/settings.tcl tools/tools.mk \
	constraints/mvu_stripe.flow.sdc constraints/mvu_stripe.func.sdc $(SUMS)/kit.sum

# $(call stripe_stage,STAGE,SCRIPT,INPUT,OUTPUT)
define stripe_stage
INPUTS_stripe_$(1) = $(2) $(3) $(LAYOUT_COMMON)
$(SUMS)/stripe_$(1).sum: $(3) $(KIT)/kit.done
$(4): $(SUMS)/stripe_$(1).sum
	@mkdir -p $(STRIPE)/logs
	$(STRIPE_ENV) $$(call layout_stage,$(2),$(STRIPE)/logs/$(1).log)
endef

$(eval $(call stripe_stage,2_1_floorplan,flow/floorplan.tcl,$(STRIPE)/synth.v,$(STRIPE)/2_1_floorplan.odb))
$(eval $(call stripe_stage,2_2_scan_swap,flow/scan_swap.tcl,$(STRIPE)/2_1_floorplan.odb,$(STRIPE)/2_2_scan_swap.odb))
$(eval $(call stripe_stage,2_3_grid,flow/grid.tcl,$(STRIPE)/2_2_scan_swap.odb,$(STRIPE)/2_3_grid.odb))
$(eval $(call stripe_stage,3_1_global_place,flow/global_place.tcl,$(STRIPE)/2_3_grid.odb,$(STRIPE)/3_1_global_place.odb))
$(eval $(call stripe_stage,3_2_scan_stitch,flow/scan_stitch.tcl,$(STRIPE)/3_1_global_place.odb,$(STRIPE)/3_2_scan_stitch.odb))
$(eval $(call stripe_stage,3_3_place,flow/place.tcl,$(STRIPE)/3_2_scan_stitch.odb,$(STRIPE)/3_3_place.odb))
$(eval $(call stripe_stage,3_4_repair,flow/repair.tcl,$(STRIPE)/3_3_place.odb,$(STRIPE)/3_4_repair.odb))
$(eval $(call stripe_stage,3_5_report,flow/report_placed.tcl,$(STRIPE)/3_4_repair.odb,$(STRIPE)/reports/3_placed_summary.rpt))

floorplan-stripe: $(STRIPE)/2_3_grid.odb

place-stripe: $(STRIPE)/reports/3_placed_summary.rpt
	@cat $<

# floorplan and scan targets of the placed partition
check-stripe: $(STRIPE)/3_4_repair.odb
	CHECK_DEF=$(STRIPE)/3_4_repair.def CHECK_SETTINGS=flow/settings.tcl \
		$(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl > $(STRIPE)/logs/check_floorplan.log 2>&1 \
		|| { grep -E "^(FAIL|[0-9]+ passed)" $(STRIPE)/logs/check_floorplan.log; exit 1; }
	@grep -E "^[0-9]+ passed" $(STRIPE)/logs/check_floorplan.log

# Each check must fail on its bad input under tests/cases.
test-checks: $(STRIPE)/3_4_repair.odb
	@if flow/kit_setup.sh --check tests/cases/kit_withdrawn; then \
		echo "kit check passed a copy with the withdrawn SRAM"; exit 1; fi
	@if CHECK_DEF=$(STRIPE)/3_4_repair.def CHECK_SETTINGS=tests/cases/floorplan_bad_settings.tcl \
		$(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl > $(STRIPE)/logs/check_bad_settings.log 2>&1; then \
		echo "floorplan check passed bad settings"; exit 1; fi
	@grep -E "^FAIL" $(STRIPE)/logs/check_bad_settings.log
	@sed -f tests/cases/turned_banks.sed $(STRIPE)/3_4_repair.def > $(STRIPE)/logs/turned_banks.def
	@if CHECK_DEF=$(STRIPE)/logs/turned_banks.def CHECK_SETTINGS=flow/settings.tcl \
		$(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl > $(STRIPE)/logs/check_turned_banks.log 2>&1; then \
		echo "floorplan check passed turned banks"; exit 1; fi
	@grep -E "^FAIL" $(STRIPE)/logs/check_turned_banks.log
	@echo "the kit and floorplan checks fail on their bad inputs"

# further levels and checks
include $(wildcard mk/*.mk)
