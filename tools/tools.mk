# ==============================================================================
# tools.mk -- commands of the synthesis, layout and simulation tools
# ==============================================================================

THREADS     := 8
LAYOUT      := laypnr -exit
EQUIVALENCE := eqcheck --config
TOOLS       := gatesyn laypnr poppy eqcheck

.PHONY: tools-check

tools-check:
	@for tool in $(TOOLS); do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# $(call synthesize,OUT_DIR,SDC,FILES) writes OUT_DIR/readfield_oam.v and prints
# the closing note with cells, area and slack, and the latest path.
define synthesize
	gatesyn --run-record $(1)/run.json tools/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1 || (tail -20 $(1)/synth.log; exit 1)
	@grep -E 'FLOW-040|FLOW-046' $(1)/synth.log
endef

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# $(call prove,WORK_DIR,FILES,LIBRARIES,REMOVED_PORTS,STAGES) proves
# WORK_DIR/in/netlist.v equal to the RTL. eqcheck refuses a path through a
# symbolic link and inputs in its working folder, so WORK_DIR must be a real
# path and every input is copied one folder below it. Only exit 0 passes.
define prove
	gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(3)) $(addprefix --remove-port ,$(4)) \
	    --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(2) > $(1)/ref.log 2>&1 || (tail -20 $(1)/ref.log; exit 1)
	rm -rf $(1)/in/stages && cp -r $(5) $(1)/in/stages
	libraries=$$(printf "'%s', " $(3)); sed "s|@LIBRARIES@|$${libraries%, }|" tools/equiv_job.yaml > $(1)/job.yaml
	cd $(1) && $(EQUIVALENCE) job.yaml > eqcheck.out 2>&1; status=$$?; \
	    grep -h 'Verdict' eqcheck.out || tail -20 eqcheck.out; exit $$status
endef

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

# $(call simulate,FILES,LIBRARY_FILES,TOP,PLUSARGS,LOG) runs one test with seed 1.
simulate = poppy sim --threads $(THREADS) $(1) $(addprefix -v ,$(2)) --top $(3) --seed 1 $(4) > $(5) 2>&1

# $(call four_state,FILES,LIBRARY_FILES,TOP) is the command of a short
# four-state run with seed 1. Plusargs may follow it.
four_state = poppy sim --threads 4 $(1) $(addprefix -v ,$(2)) --top $(3) --seed 1

# Gate-level simulation of a netlist with the kit's cell models, timing
# checks off. The script that uses it adds files, libraries, top and plusargs.
gate_simulate := poppy sim --threads 4 -nospecify --seed 1
