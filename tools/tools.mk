# ==============================================================================
# tools.mk -- commands of the synthesis, layout and simulation tools
# ==============================================================================

THREADS     := 8
LAYOUT      := laypnr -exit
EQUIVALENCE := eqcheck --config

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
# Simulation
# ------------------------------------------------------------------------------

# $(call simulate,FILES,LIBRARY_FILES,TOP,PLUSARGS,LOG) runs one test with seed 1.
simulate = poppy sim --threads $(THREADS) $(1) $(addprefix -v ,$(2)) --top $(3) --seed 1 $(4) > $(5) 2>&1
