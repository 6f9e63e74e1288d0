# Equivalence proofs, included by the Makefile
# Kept apart from tools.mk, whose content is summed into every layout stage.

EQUIV_WALL_S ?= 900

# a netlist against its RTL: $(call prove_equal,TOP,RTL_FILES,NETLIST,OUT_DIR,LIBERTY,CLOCKS,REMOVED_PORTS)
# The checker refuses a path through a link and inputs in its own folder, so it runs in the
# real folder with its inputs one below. Any exit but 0 fails, and OUT_DIR/exit keeps the code.
prove_equal = rm -rf $(4) && mkdir -p $(4)/in && \
	{ $(SYNTH_TOOL) ref --top $(1) $(addprefix --lib ,$(5)) $(addprefix --remove-port ,$(7)) \
		-o $(4)/in/ref.v --findings $(4)/in/ref.findings $(2) > $(4)/ref.log 2>&1 || { tail -5 $(4)/ref.log; false; }; } && \
	cp $(3) $(4)/in/net.v && \
	libs=$$(printf "'%s', " $$(realpath $(5))) && clocks=$$(printf "'%s', " $(6)) && \
	sed -e 's|@TOP@|$(1)|' -e "s|@LIBERTY@|$${libs%, }|" -e "s|@CLOCKS@|$${clocks%, }|" \
		-e 's|@THREADS@|$(THREADS)|' -e 's|@WALL_S@|$(EQUIV_WALL_S)|' tools/equiv.yaml > $(4)/job.yaml && \
	( cd "$$(realpath $(4))" && timeout $$(($(EQUIV_WALL_S) + 60)) $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; \
		code=$$?; echo $$code > exit; grep -h "Verdict" run.log; exit $$code )
