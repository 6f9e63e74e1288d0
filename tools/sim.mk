# Simulator runs of the project's own checks, included by mk/checks.mk
# Kept apart from tools.mk, whose content is summed into every layout stage.

SIM_THREADS ?= 4
SIM_TIMEOUT ?= 1200

# one four-state run of a bench, stopped after SIM_TIMEOUT seconds: $(call simulate,FILE_LIST,TOP,LOG)
simulate = timeout $(SIM_TIMEOUT) $(SIM_TOOL) sim -f $(1) --top $(2) --threads $(SIM_THREADS) \
	--timescale 1ns/1ps > $(3) 2>&1
