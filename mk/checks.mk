# Scan shift and four-state reset simulations
# Included at the end of the Makefile, which sets BUILD, KIT, STRIPE, TOP, PYTHON and OPENROAD and includes the tools.

include tools/sim.mk

SIM_DIR := $(BUILD)/scansim

.PHONY: sim-checks scan-shift scan-shift-stripe scan-shift-top scan-shift-broken \
	reset-x reset-x-rtl reset-x-netlist reset-x-broken partition-latency partition-latency-broken

sim-checks: scan-shift reset-x partition-latency

# verdicts
VERDICT := ^(scan shift|reset check)

# $(call sim_check,NAME,DIR,BENCH) runs the bench on DIR/files.f and prints one line. A run
# without the bench's own PASS line fails, whatever the simulator's exit status.
define sim_check
	@start=$$(date +%s); \
	if $(call simulate,$(2)/files.f,$(3),$(2)/sim.log) && grep -qE "$(VERDICT): PASS" $(2)/sim.log; then \
		echo "$(1): $$(sed -nE 's/$(VERDICT): PASS/PASS/p' $(2)/sim.log | head -1), $$(( $$(date +%s) - start )) s"; \
	else \
		grep -E "^(chain [0-9]+: .*wrong|.* is [xz] |macros enabled)" $(2)/sim.log | head -8; \
		grep -qE "$(VERDICT): FAIL" $(2)/sim.log || tail -5 $(2)/sim.log; \
		echo "$(1): FAIL, log in $(2)/sim.log"; exit 1; \
	fi
endef

# $(call sim_check_fails,NAME,DIR,BENCH) passes only when the bench runs and finds the fault.
define sim_check_fails
	@if $(call simulate,$(2)/files.f,$(3),$(2)/sim.log); then \
		echo "$(1): the check passed a bad input"; exit 1; \
	fi; \
	if ! grep -qE "$(VERDICT): FAIL" $(2)/sim.log; then \
		tail -5 $(2)/sim.log; echo "$(1): the bench did not run to its verdict"; exit 1; \
	fi; \
	grep -E "^(chain [0-9]+: .*wrong|.* is [xz] )" $(2)/sim.log | head -3; \
	echo "$(1): FAIL, as it must"
endef

# cell models
# Liberty gives every standard cell but the clock gate, whose model is in tb/models.
SIM_CELLS := $(SIM_DIR)/cells.v

$(SIM_CELLS): $(KIT)/kit.done
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $(KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
		write_verilog -noattr $@" > $(SIM_DIR)/cells.log 2>&1 || { tail -20 $(SIM_DIR)/cells.log; exit 1; }

# scan shift
# The netlists come from the DEF of SCAN_STAGE, and the chain lengths from the lists that
# stitching wrote. The top is shifted flat, with the partition's netlist in each instance.
SCAN_STAGE ?= 3_4_repair
SCAN_DIR := $(SIM_DIR)/$(SCAN_STAGE)
SCAN_MODELS := tb/models/sg13g2_slgcp_1.v tb/models/mvu_scan_macro_pkg.sv \
	tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv
SCAN_BENCH := tb/mvu_scan_tb.sv
STRIPE_CHAINS := $(STRIPE)/scan_chains.txt
TOP_CHAINS := $(TOP)/reports/3_2_scan_chains.txt

# $(call scan_netlist,DEF,OUTPUT,MORE_ENV)
scan_netlist = @mkdir -p $(dir $(2)); \
	$(3) NETLIST_DEF=$(1) NETLIST_OUT=$(2) $(OPENROAD) -exit -no_splash -threads $(SIM_THREADS) \
	scripts/scan_netlist.tcl > $(2:.v=.log) 2>&1 || { tail -20 $(2:.v=.log); exit 1; }

$(SCAN_DIR)/stripe/netlist.v: $(STRIPE)/$(SCAN_STAGE).odb scripts/scan_netlist.tcl
	$(call scan_netlist,$(STRIPE)/$(SCAN_STAGE).def,$@)

$(SCAN_DIR)/top/netlist.v: $(TOP)/$(SCAN_STAGE).odb scripts/scan_netlist.tcl
	$(call scan_netlist,$(TOP)/$(SCAN_STAGE).def,$@,NETLIST_LEFS=$(TOP_VIEW_LEF))

$(SCAN_DIR)/stripe/mvu_scan_chains.svh: $(STRIPE)/3_2_scan_stitch.odb scripts/scan_shift.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_shift.py --partition $(STRIPE_CHAINS) --output $@

$(SCAN_DIR)/top/mvu_scan_chains.svh: $(STRIPE)/3_2_scan_stitch.odb $(TOP)/3_2_scan_stitch.odb scripts/scan_shift.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_shift.py --partition $(STRIPE_CHAINS) --top $(TOP_CHAINS) --output $@

scan-shift: scan-shift-stripe scan-shift-top

scan-shift-stripe: $(SCAN_DIR)/stripe/netlist.v $(SCAN_DIR)/stripe/mvu_scan_chains.svh $(SIM_CELLS)
	@printf '%s\n' +incdir+$(SCAN_DIR)/stripe $(SIM_CELLS) $(SCAN_MODELS) $< $(SCAN_BENCH) > $(SCAN_DIR)/stripe/files.f
	$(call sim_check,scan shift of mvu_stripe at $(SCAN_STAGE),$(SCAN_DIR)/stripe,mvu_scan_tb)

scan-shift-top: $(SCAN_DIR)/top/netlist.v $(SCAN_DIR)/stripe/netlist.v $(SCAN_DIR)/top/mvu_scan_chains.svh $(SIM_CELLS)
	@printf '%s\n' +define+SCAN_TOP +incdir+$(SCAN_DIR)/top $(SIM_CELLS) $(SCAN_MODELS) \
		$(SCAN_DIR)/stripe/netlist.v $< $(SCAN_BENCH) > $(SCAN_DIR)/top/files.f
	$(call sim_check,scan shift of mvu_top at $(SCAN_STAGE),$(SCAN_DIR)/top,mvu_scan_tb)

# Two flops of the partition's chain 1 trade their scan inputs.
scan-shift-broken: $(STRIPE)/$(SCAN_STAGE).odb $(SCAN_DIR)/stripe/mvu_scan_chains.svh $(SIM_CELLS) \
		tests/cases/scan_crossed_links.tcl
	$(call scan_netlist,$(STRIPE)/$(SCAN_STAGE).def,$(SCAN_DIR)/crossed/netlist.v,NETLIST_EDIT=tests/cases/scan_crossed_links.tcl)
	@printf '%s\n' +incdir+$(SCAN_DIR)/stripe $(SIM_CELLS) $(SCAN_MODELS) $(SCAN_DIR)/crossed/netlist.v \
		$(SCAN_BENCH) > $(SCAN_DIR)/crossed/files.f
	$(call sim_check_fails,scan shift of mvu_stripe with crossed links,$(SCAN_DIR)/crossed,mvu_scan_tb)

# four-state reset
# The SRAMs run on the kit's behavioural models. The netlist run takes both levels' netlists of the
# same layout stage as the scan shift, so the final ones under make signoff.
RESET_DIR := $(SIM_DIR)/reset
RESET_BENCH := tb/mvu_reset_tb.sv
RESET_MACROS := +define+FUNCTIONAL $(KIT)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT)/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(KIT)/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v

reset-x: reset-x-rtl reset-x-netlist

reset-x-rtl: $(KIT)/kit.done
	@mkdir -p $(RESET_DIR)/rtl
	@{ printf '%s\n' $(RESET_MACROS) tb/models/sg13g2_slgcp_1.v; \
		$(PYTHON) scripts/design_files.py design.json; echo $(RESET_BENCH); } > $(RESET_DIR)/rtl/files.f
	$(call sim_check,four-state reset of mvu_top RTL,$(RESET_DIR)/rtl,mvu_reset_tb)

reset-x-netlist: $(SCAN_DIR)/top/netlist.v $(SCAN_DIR)/stripe/netlist.v $(SIM_CELLS)
	@mkdir -p $(RESET_DIR)/$(SCAN_STAGE)
	@printf '%s\n' $(RESET_MACROS) $(SIM_CELLS) tb/models/sg13g2_slgcp_1.v $(SCAN_DIR)/stripe/netlist.v $< \
		$(RESET_BENCH) > $(RESET_DIR)/$(SCAN_STAGE)/files.f
	$(call sim_check,four-state reset of mvu_top netlist at $(SCAN_STAGE),$(RESET_DIR)/$(SCAN_STAGE),mvu_reset_tb)

# A copy of the RTL in which m_vout_tvalid has lost its reset.
reset-x-broken: $(KIT)/kit.done tests/cases/output_valid_without_reset.patch
	@rm -rf $(RESET_DIR)/broken
	@mkdir -p $(RESET_DIR)/broken
	@cp -r rtl $(RESET_DIR)/broken/rtl
	@patch -s -p1 -d $(RESET_DIR)/broken < tests/cases/output_valid_without_reset.patch
	@{ printf '%s\n' $(RESET_MACROS) tb/models/sg13g2_slgcp_1.v; \
		$(PYTHON) scripts/design_files.py design.json | sed 's|^rtl/|$(RESET_DIR)/broken/rtl/|'; \
		echo $(RESET_BENCH); } > $(RESET_DIR)/broken/files.f
	$(call sim_check_fails,four-state reset of mvu_top RTL without one reset,$(RESET_DIR)/broken,mvu_reset_tb)

# partition latency
# The bench's workload run with PARTITION_PROBES defined watches stripe 0's banks and result
# port, and fails when a row's first vector leaves the partition more than 11 cycles after
# the last read of its row-start window.
LATENCY_DIR := $(SIM_DIR)/latency
LATENCY_FILES = +define+PARTITION_PROBES $(RESET_MACROS) tb/models/sg13g2_slgcp_1.v

# $(call latency_run,DIR,RTL_DIR): the workload run on the RTL under RTL_DIR
define latency_run
	@mkdir -p $(1)
	@{ printf '%s\n' $(LATENCY_FILES); $(PYTHON) scripts/design_files.py design.json | sed 's|^rtl/|$(2)/|'; \
		echo model/mvu_ref_pkg.sv; echo tb/mvu_tb.sv; } > $(1)/files.f
	@$(call simulate,$(1)/files.f,mvu_tb,$(1)/sim.log); echo $$? > $(1)/exit
endef

partition-latency: $(KIT)/kit.done
	$(call latency_run,$(LATENCY_DIR)/rtl,rtl)
	@if grep -qx 0 $(LATENCY_DIR)/rtl/exit && grep -q "^BENCH PASS" $(LATENCY_DIR)/rtl/sim.log \
		&& grep -q "^partition latency: " $(LATENCY_DIR)/rtl/sim.log; then \
		sed -n 's/^partition latency: /partition latency of mvu_stripe: PASS, /p' $(LATENCY_DIR)/rtl/sim.log; \
	else \
		grep -E "^(ERROR|partition latency)" $(LATENCY_DIR)/rtl/sim.log | head -5; tail -3 $(LATENCY_DIR)/rtl/sim.log; \
		echo "partition latency of mvu_stripe: FAIL, log in $(LATENCY_DIR)/rtl/sim.log"; exit 1; \
	fi

# A copy of the RTL whose stripe result leaves one cycle late.
partition-latency-broken: $(KIT)/kit.done tests/cases/result_one_cycle_late.patch
	@rm -rf $(LATENCY_DIR)/late
	@mkdir -p $(LATENCY_DIR)/late
	@cp -r rtl $(LATENCY_DIR)/late/rtl
	@patch -s -p1 -d $(LATENCY_DIR)/late < tests/cases/result_one_cycle_late.patch
	$(call latency_run,$(LATENCY_DIR)/late,$(LATENCY_DIR)/late/rtl)
	@if ! grep -q "^BENCH FAIL" $(LATENCY_DIR)/late/sim.log || ! grep -q "^partition latency: 12 cycles" $(LATENCY_DIR)/late/sim.log; then \
		tail -5 $(LATENCY_DIR)/late/sim.log; echo "partition latency: the check passed a result one cycle late"; exit 1; \
	fi
	@grep -h "^partition latency" $(LATENCY_DIR)/late/sim.log
	@echo "partition latency of mvu_stripe with the result one cycle late: FAIL, as it must"

# The checks must fail on their bad inputs under tests/cases.
test-checks: scan-shift-broken reset-x-broken partition-latency-broken
