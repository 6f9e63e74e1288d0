# Tools of the flow, included by the Makefile

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck
THREADS ?= 8

# synthesis of one level: $(call synthesize,TOP,FILE_LIST,SDC,OUT_DIR,BLACK_BOXES)
synthesize = $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) $(4) $(5) > $(4)/synth.log 2>&1 \
	|| { tail -20 $(4)/synth.log; exit 1; }

# one layout stage: $(call layout_stage,SCRIPT,LOG)
layout_stage = $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) $(1) > $(2) 2>&1 \
	|| { tail -20 $(2); exit 1; }

# versions, summed into every stage's inputs
TOOL_VERSIONS = $(shell $(SYNTH_TOOL) --version 2>&1 | head -1; $(LAYOUT_TOOL) -version 2>&1 | head -1)
