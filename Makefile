# Magdalena-MVU build

include tools/tools.mk
include tools/equiv.mk

PYTHON ?= python3
OPENROAD ?= openroad
BUILD := build
KIT := $(BUILD)/kit
STRIPE := $(BUILD)/mvu_stripe
TOP := $(BUILD)/mvu_top
SUMS := $(BUILD)/flow/sums

.PHONY: kit synth-stripe synth-top floorplan-stripe place-stripe stitch-stripe check-placed-stripe check-stripe \
	equiv-stripe function-stripe function-top early-stripe early-top test-checks ci FORCE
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
$(eval $(call stripe_stage,3_2_check,flow/check_placed.tcl,$(STRIPE)/3_2_scan_stitch.odb,$(STRIPE)/reports/3_2_placed_check.rpt))
$(eval $(call stripe_stage,3_2_netlist,flow/write_netlist.tcl,$(STRIPE)/3_2_scan_stitch.odb,$(STRIPE)/3_2_scan_stitch.v))
$(eval $(call stripe_stage,3_3_place,flow/place.tcl,$(STRIPE)/3_2_scan_stitch.odb,$(STRIPE)/3_3_place.odb))
$(eval $(call stripe_stage,3_4_repair,flow/repair.tcl,$(STRIPE)/3_3_place.odb,$(STRIPE)/3_4_repair.odb))
$(eval $(call stripe_stage,3_5_report,flow/report_placed.tcl,$(STRIPE)/3_4_repair.odb,$(STRIPE)/reports/3_placed_summary.rpt))

floorplan-stripe: $(STRIPE)/2_3_grid.odb

stitch-stripe: $(STRIPE)/3_2_scan_stitch.odb

place-stripe: $(STRIPE)/reports/3_placed_summary.rpt
	@cat $<

# constraints, macros and supplies of the stitched partition
check-placed-stripe: $(STRIPE)/reports/3_2_placed_check.rpt
	@grep -E "^[0-9]+ passed" $<

# floorplan and scan targets of the stitched partition
STITCHED_DEF := $(STRIPE)/3_2_scan_stitch.def
check-stripe: $(STRIPE)/3_2_scan_stitch.odb
	CHECK_DEF=$(STITCHED_DEF) CHECK_SETTINGS=flow/settings.tcl \
		$(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl > $(STRIPE)/logs/check_floorplan.log 2>&1 \
		|| { grep -E "^(FAIL|[0-9]+ passed)" $(STRIPE)/logs/check_floorplan.log; exit 1; }
	@grep -E "^[0-9]+ passed" $(STRIPE)/logs/check_floorplan.log

# equivalence of the stitched netlist with the RTL
STRIPE_RTL = $(call design_files,designs/mvu_stripe.json)
STRIPE_LIBERTY := $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(KIT)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
INPUTS_stripe_equiv = $(STRIPE)/3_2_scan_stitch.v designs/mvu_stripe.json $(STRIPE_RTL) \
	tools/equiv.yaml tools/equiv.mk tools/tools.mk $(SUMS)/kit.sum
$(SUMS)/stripe_equiv.sum: $(STRIPE)/3_2_scan_stitch.v

$(STRIPE)/equiv/proved: $(SUMS)/stripe_equiv.sum
	$(call prove_equal,mvu_stripe,$(STRIPE_RTL),$(STRIPE)/3_2_scan_stitch_equiv.v,$(STRIPE)/equiv,$(STRIPE_LIBERTY),clk,scan_out)
	touch $@

equiv-stripe: $(STRIPE)/equiv/proved

# sign-off in CI: the RTL and bench of each level, and the early checks, the partition
# on its stitched DEF and the top on its netlist
SIGNOFF ?= signoff
CI := $(BUILD)/ci
comma := ,
CI_CHECKS := lock$(comma)design$(comma)bench$(comma)mutants$(comma)coverage

function-stripe:
	$(SIGNOFF) run signoff/mvu_stripe.toml --only $(CI_CHECKS) -j $(THREADS) --out $(CI)/function_stripe

function-top:
	$(SIGNOFF) run signoff/mvu_top.toml --only $(CI_CHECKS) -j $(THREADS) --out $(CI)/function_top

early-stripe: $(STRIPE)/3_2_scan_stitch.odb
	$(SIGNOFF) run signoff/mvu_stripe.toml --early $(STITCHED_DEF) --out $(CI)/early_stripe

early-top: $(TOP)/synth.v
	$(SIGNOFF) run signoff/mvu_top.toml --early $(TOP)/synth.v --out $(CI)/early_top

# Each check must fail on its bad input under tests/cases.
CASES := $(STRIPE)/cases

# $(call placed_case,NAME,DEF,SDC,CHECK): the placed check must fail, and on CHECK
define placed_case
	@mkdir -p $(CASES)/$(1)
	@if ( $(STRIPE_ENV) OUT_DIR=$(CASES)/$(1) CHECK_DEF=$(2) SDC=$(3) \
		$(call layout_stage,flow/check_placed.tcl,$(CASES)/$(1)/check.log) ) > /dev/null; then \
		echo "placed check passed $(1)"; exit 1; fi
	@grep -H -E "^FAIL: $(4):" $(CASES)/$(1)/check.log
endef

# $(call floorplan_case,NAME,DEF,SETTINGS,VERDICT): the floorplan check must fail, and on VERDICT
define floorplan_case
	@if CHECK_DEF=$(2) CHECK_SETTINGS=$(3) \
		$(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl > $(CASES)/$(1).log 2>&1; then \
		echo "floorplan check passed $(1)"; exit 1; fi
	@grep -H -E "^FAIL: $(4)" $(CASES)/$(1).log
endef

test-checks: $(STRIPE)/3_2_scan_stitch.odb $(STRIPE)/3_2_scan_stitch.v
	@mkdir -p $(CASES)
	@if flow/kit_setup.sh --check tests/cases/kit_withdrawn; then \
		echo "kit check passed a copy with the withdrawn SRAM"; exit 1; fi
	@sed -f tests/cases/turned_banks.sed $(STITCHED_DEF) > $(CASES)/turned_banks.def
	@sed -f tests/cases/stray_bank.sed $(STITCHED_DEF) > $(CASES)/stray_bank.def
	@sed -f tests/cases/open_array_supply.sed $(STITCHED_DEF) > $(CASES)/open_array_supply.def
	@sed -f tests/cases/unstrapped_macros.sed $(STITCHED_DEF) > $(CASES)/unstrapped_macros.def
	$(call floorplan_case,bad_settings,$(STITCHED_DEF),tests/cases/floorplan_bad_settings.tcl,macro orientations)
	$(call floorplan_case,turned_banks,$(CASES)/turned_banks.def,flow/settings.tcl,u_store.* is R90)
	$(call floorplan_case,stray_bank,$(CASES)/stray_bank.def,flow/settings.tcl,no row within)
	$(call placed_case,clock_only,$(STITCHED_DEF),tests/cases/placed_clock_only.sdc,endpoints)
	$(call placed_case,stale_names,$(STITCHED_DEF),tests/cases/placed_stale_names.sdc,constraints)
	$(call placed_case,stray_bank,$(CASES)/stray_bank.def,constraints/mvu_stripe.flow.sdc,macros)
	$(call placed_case,open_array_supply,$(CASES)/open_array_supply.def,constraints/mvu_stripe.flow.sdc,supplies)
	$(call placed_case,unstrapped_macros,$(CASES)/unstrapped_macros.def,constraints/mvu_stripe.flow.sdc,supplies)
	@sed -f tests/cases/inverted_result_bit.sed $(STRIPE)/3_2_scan_stitch_equiv.v > $(CASES)/inverted_result_bit.v
	@if $(call prove_equal,mvu_stripe,$(STRIPE_RTL),$(CASES)/inverted_result_bit.v,$(CASES)/inverted_result_bit,$(STRIPE_LIBERTY),clk,scan_out); then \
		echo "equivalence passed an inverted result bit"; exit 1; fi
	@grep -qx 1 $(CASES)/inverted_result_bit/exit
	@echo "the kit, floorplan, placed and equivalence checks fail on their bad inputs"

# continuous integration
# Steps run in order and the first failure stops the run. Each step keeps its log
# under build/ci, and times.txt collects the times.
# $(call ci_step,NAME,TARGET)
define ci_step
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory $(2) > $(CI)/$(1).log 2>&1; then \
		echo "$(1): passed in $$(($$(date +%s) - start)) s" | tee -a $(CI)/times.txt; \
	else \
		echo "$(1): FAILED after $$(($$(date +%s) - start)) s, log in $(CI)/$(1).log" | tee -a $(CI)/times.txt; \
		tail -30 $(CI)/$(1).log; \
		echo "ci: $$(grep -c ': passed' $(CI)/times.txt) passed, 1 failed"; exit 1; \
	fi
endef

ci:
	@mkdir -p $(CI)
	@rm -f $(CI)/times.txt
	$(call ci_step,kit,kit)
	$(call ci_step,synth_stripe,synth-stripe)
	$(call ci_step,stitch_stripe,stitch-stripe)
	$(call ci_step,check_placed_stripe,check-placed-stripe)
	$(call ci_step,check_floorplan_stripe,check-stripe)
	$(call ci_step,equiv_stripe,equiv-stripe)
	$(call ci_step,early_stripe,early-stripe)
	$(call ci_step,synth_top,synth-top)
	$(call ci_step,early_top,early-top)
	$(call ci_step,test_checks,test-checks)
	$(call ci_step,function_stripe,function-stripe)
	$(call ci_step,function_top,function-top)
	@echo "ci: $$(grep -c ': passed' $(CI)/times.txt) passed, 0 failed"

# further levels and checks
include $(wildcard mk/*.mk)
