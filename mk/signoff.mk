# Whole sign-off of both levels and the project's own checks
# Included at the end of the Makefile, which sets STRIPE, TOP, PYTHON and THREADS.

.PHONY: signoff signoff-stripe signoff-top check-withdrawn test-withdrawn pictures

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 12
# --record writes the run's figures to runs/signoff.csv, for a run that is to be kept.
SIGNOFF_FLAGS ?=

# hand-off views and final layouts of both levels, with the withdrawn SRAM nowhere in them
# Each view is also named alone, so that a missing one fails the scan.
check-withdrawn: handoff
	$(PYTHON) scripts/check_withdrawn.py $(STRIPE_HANDOFF_VIEWS) $(TOP_HANDOFF_VIEWS) \
		$(STRIPE)/handoff $(TOP)/handoff $(TOP)/views $(STRIPE)/final.def $(TOP)/final.def

# The scan must fail on each bad view under tests/cases, on a kind of view that it
# never saw and on a view that is missing.
WITHDRAWN_CASES := $(BUILD)/withdrawn_cases
WITHDRAWN_BAD := $(wildcard tests/cases/withdrawn_handoff/*)
test-withdrawn:
	@mkdir -p $(WITHDRAWN_CASES)
	@if $(PYTHON) scripts/check_withdrawn.py tests/cases/withdrawn_handoff > $(WITHDRAWN_CASES)/views.log; then \
		echo "the withdrawn-shape scan passed views that name the 1024x64"; exit 1; fi
	@for view in $(WITHDRAWN_BAD); do grep -q "^FAIL $$view (" $(WITHDRAWN_CASES)/views.log \
		|| { echo "the withdrawn-shape scan missed $$view"; exit 1; }; done
	@if $(PYTHON) scripts/check_withdrawn.py tests/cases/withdrawn_handoff/mvu_stripe.v > $(WITHDRAWN_CASES)/kinds.log; then \
		echo "the withdrawn-shape scan passed a netlist alone"; exit 1; fi
	@grep -q "^FAIL no LEF, Liberty, DEF, GDS, SPEF, SDC view found" $(WITHDRAWN_CASES)/kinds.log \
		|| { echo "the withdrawn-shape scan did not miss the other kinds"; exit 1; }
	@if $(PYTHON) scripts/check_withdrawn.py tests/cases/withdrawn_handoff tests/cases/withdrawn_handoff/absent.lib \
		> $(WITHDRAWN_CASES)/absent.log; then echo "the withdrawn-shape scan passed a missing view"; exit 1; fi
	@grep -q "^FAIL tests/cases/withdrawn_handoff/absent.lib does not exist" $(WITHDRAWN_CASES)/absent.log \
		|| { echo "the withdrawn-shape scan did not name the missing view"; exit 1; }
	@echo "the withdrawn-shape scan fails on $(words $(WITHDRAWN_BAD)) bad views, on kinds not seen and on a missing view"

test-checks: test-withdrawn

# The partition is judged first, since the top's level check reads its report.
signoff-stripe: handoff-stripe gds-stripe clock-stripe
	$(SIGNOFF) run signoff/mvu_stripe.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-top: signoff-stripe handoff-top final-top
	$(SIGNOFF) run signoff/mvu_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff: signoff-top flat-timing check-withdrawn
	$(MAKE) scan-shift reset-x partition-latency SCAN_STAGE=final
	$(MAKE) stages-stripe clock-stripe
	@cat $(TOP)/reports/6_1_final_summary.rpt

# pictures of the routed levels for runs/
PICTURE_LEFS := $(KIT)/lef/sg13g2_stdcell.lef $(KIT)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
	$(KIT)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
pictures: $(STRIPE)/final.def $(TOP)/final.def $(TOP)/final.gds
	$(PYTHON) scripts/picture.py $(STRIPE)/final.def runs/mvu_stripe_routed.png 360 $(PICTURE_LEFS)
	$(PYTHON) scripts/picture.py $(TOP)/final.def runs/mvu_top_routed.png 800 $(PICTURE_LEFS) $(TOP_VIEW_LEF)
	$(KLAYOUT) -zz -r scripts/fill_picture.py -rd gds=$(TOP)/final.gds -rd out=runs/mvu_top_fill_metal2.png \
		-rd box="1380 1860 1640 2139.48" -rd layers="10/0:4060c0 10/22:e08030" -rd width=900
