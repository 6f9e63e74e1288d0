# Whole sign-off of both levels and the project's own checks
# Included at the end of the Makefile, which sets STRIPE, TOP, PYTHON and THREADS.

.PHONY: signoff signoff-stripe signoff-top check-withdrawn test-withdrawn

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 12

# hand-off views and final layouts of both levels, with the withdrawn SRAM nowhere in them
check-withdrawn: handoff-stripe handoff-top
	$(PYTHON) scripts/check_withdrawn.py $(STRIPE)/handoff $(TOP)/handoff $(TOP)/views \
		$(STRIPE)/final.def $(TOP)/final.def

test-withdrawn:
	@if $(PYTHON) scripts/check_withdrawn.py tests/cases/withdrawn_handoff; then \
		echo "the withdrawn-shape scan passed a view that names the 1024x64"; exit 1; fi
	@echo "the withdrawn-shape scan fails on its bad input"

test-checks: test-withdrawn

# The partition is judged first, since the top's level check reads its report.
signoff-stripe: handoff-stripe gds-stripe clock-stripe
	$(SIGNOFF) run signoff/mvu_stripe.toml -j $(SIGNOFF_CORES)

signoff-top: signoff-stripe handoff-top final-top
	$(SIGNOFF) run signoff/mvu_top.toml -j $(SIGNOFF_CORES)

signoff: signoff-top flat-timing check-withdrawn
	$(MAKE) scan-shift reset-x SCAN_STAGE=final
	$(MAKE) stages-stripe clock-stripe
	@cat $(TOP)/reports/6_1_final_summary.rpt
