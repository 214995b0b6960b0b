# ==============================================================================
# Makefile -- readfield_oam build from RTL to GDS, checks and sign-off
# ==============================================================================

include tools/tools.mk

DESIGN   := readfield_oam
RTL      := rtl/rfo_pkg.sv $(filter-out rtl/rfo_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC      := $(sort $(wildcard constraints/$(DESIGN).*.sdc)) constraints/$(DESIGN).sdc
STAMPS   := build/stamps
FLOW     := build/flow
PLACED   := $(FLOW)/8_detail_place.def

.PHONY: all synth floorplan place early bench flowcheck picture clean FORCE \
        equiv test-gates test-flowcheck test-collar test-collar-scan ci signoff-quick \
        scan-shift test-scan-shift xcheck test-xcheck cts route finish eco gds views signoff \
        final-floorplan test-flowcheck-routed final-collar final-scan-shift ir test-ir
.DELETE_ON_ERROR:

all: place

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stamp holds the checksums of a step's inputs and is rewritten only when they
# change, so a step reruns on a change of content and not of date. Each stage
# stamps the stamp of the stage before it.
define stamp
	@mkdir -p $(STAMPS)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/synth.sum: FORCE
	$(call stamp,$(RTL) $(SDC) tools/synth.tcl tools/tools.mk)

FLOW_COMMON := flow/settings.tcl flow/load.tcl flow/gates.tcl
PREVIOUS_1_floorplan     := $(STAMPS)/synth.sum
PREVIOUS_2_macros        := $(STAMPS)/1_floorplan.sum
PREVIOUS_3_pins          := $(STAMPS)/2_macros.sum flow/readfield_oam.pins
PREVIOUS_4_grid          := $(STAMPS)/3_pins.sum
PREVIOUS_5_scan_swap     := $(STAMPS)/4_grid.sum
PREVIOUS_6_global_place  := $(STAMPS)/5_scan_swap.sum
PREVIOUS_7_scan_stitch   := $(STAMPS)/6_global_place.sum
PREVIOUS_8_detail_place  := $(STAMPS)/7_scan_stitch.sum
PREVIOUS_9_cts           := $(STAMPS)/8_detail_place.sum
PREVIOUS_10_global_route := $(STAMPS)/9_cts.sum
PREVIOUS_11_detail_route := $(STAMPS)/10_global_route.sum
PREVIOUS_12_finish       := $(STAMPS)/11_detail_route.sum
PREVIOUS_13_eco          := $(STAMPS)/12_finish.sum

$(STAMPS)/%.sum: FORCE
	$(call stamp,$(FLOW_COMMON) flow/$*.tcl $(SDC) $(PREVIOUS_$*))

# The stage before is brought up to date first, so that its stamp is final.
$(STAMPS)/1_floorplan.sum:    | build/synth/$(DESIGN).v
$(STAMPS)/2_macros.sum:       | $(FLOW)/1_floorplan.odb
$(STAMPS)/3_pins.sum:         | $(FLOW)/2_macros.odb
$(STAMPS)/4_grid.sum:         | $(FLOW)/3_pins.odb
$(STAMPS)/5_scan_swap.sum:    | $(FLOW)/4_grid.odb
$(STAMPS)/6_global_place.sum: | $(FLOW)/5_scan_swap.odb
$(STAMPS)/7_scan_stitch.sum:  | $(FLOW)/6_global_place.odb
$(STAMPS)/8_detail_place.sum: | $(FLOW)/7_scan_stitch.odb
$(STAMPS)/9_cts.sum:           | $(FLOW)/8_detail_place.odb
$(STAMPS)/10_global_route.sum: | $(FLOW)/9_cts.odb
$(STAMPS)/11_detail_route.sum: | $(FLOW)/10_global_route.odb
$(STAMPS)/12_finish.sum:       | $(FLOW)/11_detail_route.odb
$(STAMPS)/13_eco.sum:          | $(FLOW)/12_finish.odb

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: build/synth/$(DESIGN).v

build/synth/$(DESIGN).v: $(STAMPS)/synth.sum
	@mkdir -p build/synth
	$(call synthesize,build/synth,constraints/$(DESIGN).func.sdc,$(RTL))
	$(LAYOUT) flow/report_units.tcl > build/synth/units.log 2>&1 || (tail -20 build/synth/units.log; exit 1)
	@sed -n '/^unit/,$$p' build/synth/units.log

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------

$(FLOW)/%.odb: $(STAMPS)/%.sum
	@mkdir -p $(FLOW)/logs
	$(LAYOUT) flow/$*.tcl > $(FLOW)/logs/$*.log 2>&1 || (tail -20 $(FLOW)/logs/$*.log; exit 1)

floorplan: $(FLOW)/4_grid.odb

place: $(FLOW)/8_detail_place.odb

# Clock tree, routing and finish run outside CI.
cts: $(FLOW)/9_cts.odb

route: $(FLOW)/11_detail_route.odb

finish: $(FLOW)/12_finish.odb

eco: $(FLOW)/13_eco.odb

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

flowcheck: $(FLOW)/8_detail_place.odb
	CHECK_DEF=$(PLACED) $(LAYOUT) flow/check_floorplan.tcl

test-flowcheck: $(FLOW)/8_detail_place.odb
	LAYOUT="$(LAYOUT)" checks/test_flowcheck.sh

test-collar-scan:
	checks/test_collar_scan.sh

test-gates: $(FLOW)/8_detail_place.odb
	LAYOUT="$(LAYOUT)" checks/test_flow_gates.sh

test-collar: build/synth/$(DESIGN).v
	checks/test_collar_depth.sh
	checks/collar_depth.py build/synth/$(DESIGN).v

early: $(FLOW)/8_detail_place.odb
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --early $(PLACED) --out build/signoff/$(DESIGN).early

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

LIBERTY_DIR := /opt/orfs/flow/platforms/asap7/lib/NLDM
LIBERTY := $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ_$(vt)_SS_nldm_220123.lib INVBUF_$(vt)_SS_nldm_220122.lib.gz \
               SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz,\
               $(LIBERTY_DIR)/asap7sc7p5t_$(group))) \
           $(foreach macro,fakeregfile_128x64 fakeram_256x64 fakeram7_64x256 fakeram_256x128,$(LIBERTY_DIR)/$(macro).lib)

# The checker takes no path through a symbolic link, and build/ may be one.
EQUIV_DIR = $(shell readlink -f build)/equiv

# The scan outputs are tied low in the RTL and driven by the chains in the
# netlist, so both sides lose them. Functional mode holds scan_en and scan_mode.
equiv: $(FLOW)/8_detail_place.odb
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	EQUIV_NETLIST=$(EQUIV_DIR)/in/netlist.v $(LAYOUT) flow/equiv_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1 \
	    || (tail -20 $(EQUIV_DIR)/netlist.log; exit 1)
	$(call prove,$(EQUIV_DIR),$(RTL),$(LIBERTY),scan_out,build/synth/stages)

# Survivor 99 of the mutant check, the block with the mutated configuration
# unit against the RTL. Only a proof passes.
MUTANT_99_DIR ?= $(shell readlink -f build)/mutant_99

.PHONY: prove-mutant-99

prove-mutant-99:
	tools/prove_mutant_99.sh $(MUTANT_99_DIR) "$(LIBERTY)" $(RTL)

BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# The RTL instantiates kit cells (clock gate, collar mux), which come from the
# platform's cell models as a library.
CELL_MODELS := $(wildcard /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)

# The run passes only when its last line is BENCH PASS.
bench:
	@mkdir -p build/bench
	$(call simulate,$(RTL) $(wildcard rtl/models/*.v) $(BENCH),$(CELL_MODELS),$(DESIGN)_tb,+test=workload +period_ns=0.889,build/bench/workload.log); \
	    status=$$?; tail -12 build/bench/workload.log; \
	    test $$status -eq 0 && tail -1 build/bench/workload.log | grep -qx 'BENCH PASS'

# ------------------------------------------------------------------------------
# Scan shift and unknown outputs
# ------------------------------------------------------------------------------

scan-shift: $(FLOW)/8_detail_place.odb
	SIMULATE="$(gate_simulate)" checks/scan_shift.sh $(FLOW)/8_detail_place.v build/scan_shift

test-scan-shift: $(FLOW)/8_detail_place.odb
	SIMULATE="$(gate_simulate)" checks/test_scan_shift.sh $(FLOW)/8_detail_place.v

XCHECK_CELLS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,\
                    asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v)
XCHECK_RTL ?= $(RTL)
XCHECK := $(call four_state,$(XCHECK_RTL) $(wildcard rtl/models/*.v) tests/xcheck/xcheck_tb.sv,$(XCHECK_CELLS),xcheck_tb)

# The run passes only on exit 0 with the verdict line.
xcheck:
	@mkdir -p build/xcheck
	@$(XCHECK) > build/xcheck/xcheck.log 2>&1; status=$$?; grep '^xcheck:' build/xcheck/xcheck.log || tail -20 build/xcheck/xcheck.log; \
	    test $$status -eq 0 && grep -q '^xcheck: PASS' build/xcheck/xcheck.log

test-xcheck:
	@mkdir -p build/xcheck
	XCHECK="$(XCHECK)" checks/test_xcheck.sh build/xcheck

# ------------------------------------------------------------------------------
# BIST fail map, one stuck macro at a time
# ------------------------------------------------------------------------------

.PHONY: bist-faults test-bist-faults

BIST_FAULTS_DIR ?= build/bist_faults
BIST_SOURCES    := $(RTL) $(wildcard rtl/models/*.v) $(BENCH)

# The plusargs and the log of each run are left as the shell variables PLUSARGS
# and LOG, which the script sets before it runs the command.
BIST_BENCH := $(call simulate,$(BIST_SOURCES),$(CELL_MODELS),$(DESIGN)_tb,$$PLUSARGS,$$LOG)

bist-faults: $(BIST_SOURCES)
	SIMULATE='$(BIST_BENCH)' checks/bist_faults.sh $(BIST_FAULTS_DIR)

test-bist-faults: $(BIST_SOURCES)
	SIMULATE='$(BIST_BENCH)' checks/test_bist_faults.sh $(BIST_FAULTS_DIR)_bad

# ------------------------------------------------------------------------------
# Power breakdown and workload activity (runs/power.rst)
# ------------------------------------------------------------------------------

.PHONY: power-breakdown power-activity test-power-breakdown

# The last whole sign-off run and the final netlist of the main line by
# default. runs/power.rst gives the settings that read release 1.1's run.
POWER_SIGNOFF  ?= build/signoff/$(DESIGN)
POWER_NETLIST  ?= $(FLOW)/13_eco.v
POWER_REVISION ?= worktree
POWER_NAME     ?= last_signoff
POWER_DIR      ?= build/power_breakdown
# The clock slew at which the flops' CLK pin power is computed; the script
# fails when its figure leaves the timer's by more than it allows on any flop.
POWER_CLOCK_SLEW_PS ?= 25

# The sources and the log are left as the shell variables SOURCES and LOG,
# which the script sets before it runs the command.
POWER_BENCH := $(call simulate,$$SOURCES,$(CELL_MODELS),$(DESIGN)_tb,+test=workload +period_ns=0.889,$$LOG)

# The power.macro_mw figures are those of the limits at the same revision.
power-breakdown:
	@mkdir -p $(POWER_DIR)
	@if [ "$(POWER_REVISION)" = worktree ]; then cp signoff/$(DESIGN).limits.toml $(POWER_DIR)/limits.toml; \
	else git show $(POWER_REVISION):signoff/$(DESIGN).limits.toml > $(POWER_DIR)/limits.toml; fi
	python3 checks/power_breakdown.py --signoff $(POWER_SIGNOFF) --netlist $(POWER_NETLIST) --run $(POWER_NAME) \
	    --clock-slew-ps $(POWER_CLOCK_SLEW_PS) --limits $(POWER_DIR)/limits.toml --flop-groups $(POWER_DIR)/flop_groups.tsv > $(POWER_DIR)/breakdown.rst

power-activity:
	SIMULATE='$(POWER_BENCH)' checks/power_activity.sh $(POWER_DIR) $(POWER_NETLIST) $(POWER_REVISION) $(POWER_SIGNOFF)

test-power-breakdown:
	checks/test_power_breakdown.sh $(POWER_SIGNOFF) $(POWER_NETLIST)

# ------------------------------------------------------------------------------
# Release
# ------------------------------------------------------------------------------

# The views, the hand-off set and the picture are those of the final stage.
# Releases 1.0 to 1.3 are rebuilt from their own commits (README).
RELEASE       ?= 1.4
HANDOFF_STAGE := 13_eco

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

signoff-quick:
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out build/signoff/$(DESIGN).quick

# Every step runs even after one has failed, so that a landing shows all of its
# faults at once. Any failure fails the whole run.
CI_STEPS := signoff-quick xcheck test-xcheck place test-gates flowcheck test-flowcheck test-collar test-collar-scan scan-shift test-scan-shift equiv early

ci: tools-check
	@failed=""; \
	for step in $(CI_STEPS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then verdict=pass; else verdict=FAIL; failed="$$failed $$step"; fi; \
	    echo "ci: $$step $$verdict in $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "ci: failed:$$failed"; exit 1; fi; \
	echo "ci: all steps passed"

picture: $(FLOW)/$(HANDOFF_STAGE).odb
	$(PYTHON_EXE) flow/picture.py $(FLOW)/$(HANDOFF_STAGE).def $(FLOW)

# ------------------------------------------------------------------------------
# GDS and hand-off views
# ------------------------------------------------------------------------------

PYTHON_EXE ?= python3
VIEWS      := build/views_$(RELEASE)

gds: $(FLOW)/13_eco.gds

$(FLOW)/13_eco.gds: $(FLOW)/13_eco.odb flow/gds.py
	@mkdir -p $(FLOW)/logs
	$(PYTHON_EXE) flow/gds.py $(FLOW)/13_eco.def $@ > $(FLOW)/logs/gds.log 2>&1 || (tail -20 $(FLOW)/logs/gds.log; rm -f $@; exit 1)
	@grep '^gds:' $(FLOW)/logs/gds.log

views: $(VIEWS)/$(DESIGN)_slow.lib $(VIEWS)/$(DESIGN)_fast.lib

# The slow session writes every view but the fast model, and the fast session
# reads the SPEF of the slow one.
$(addprefix $(VIEWS)/$(DESIGN),.lef .v .spef .sdc _slow.lib) &: $(FLOW)/$(HANDOFF_STAGE).odb flow/14_views.tcl $(FLOW_COMMON) $(SDC)
	@mkdir -p $(FLOW)/logs
	VIEW_STAGE=$(HANDOFF_STAGE) VIEW_CORNER=slow VIEWS_DIR=$(VIEWS) $(LAYOUT) flow/14_views.tcl > $(FLOW)/logs/views_slow.log 2>&1 \
	    || (tail -20 $(FLOW)/logs/views_slow.log; exit 1)
	@grep '^model:' $(FLOW)/logs/views_slow.log

$(VIEWS)/$(DESIGN)_fast.lib: $(VIEWS)/$(DESIGN).spef
	VIEW_STAGE=$(HANDOFF_STAGE) VIEW_CORNER=fast VIEWS_DIR=$(VIEWS) $(LAYOUT) flow/14_views.tcl > $(FLOW)/logs/views_fast.log 2>&1 \
	    || (tail -20 $(FLOW)/logs/views_fast.log; exit 1)
	@grep '^model:' $(FLOW)/logs/views_fast.log

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The project's own checks of the final layout, for the targets that the
# sign-off command does not measure.
FINAL_STAGE  ?= 13_eco
FINAL        := $(FLOW)/$(FINAL_STAGE)
REPAIRED     := (rebuffer|hold|split|wire|input|output)[0-9]+
OWN_CHECKS   := final-floorplan test-flowcheck-routed final-collar final-scan-shift xcheck ir test-ir

# The IR drop check reads the instance powers of the last whole sign-off run.
ir: $(FINAL).odb
	@mkdir -p build/signoff
	IR_STAGE=$(FINAL_STAGE) IR_POWER=build/signoff/$(DESIGN)/power/instances.tsv \
	    $(LAYOUT) flow/ir_drop.tcl > build/signoff/ir_drop_$(FINAL_STAGE).log 2>&1; status=$$?; \
	    grep '^ir:' build/signoff/ir_drop_$(FINAL_STAGE).log || tail -20 build/signoff/ir_drop_$(FINAL_STAGE).log; exit $$status

test-ir: $(FINAL).odb
	LAYOUT="$(LAYOUT)" checks/test_ir_drop.sh

final-floorplan: $(FINAL).odb
	CHECK_DEF=$(FINAL).def $(LAYOUT) flow/check_floorplan.tcl

test-flowcheck-routed: $(FINAL).odb
	LAYOUT="$(LAYOUT)" checks/test_flowcheck_routed.sh $(FINAL).def

final-collar: $(FINAL).odb
	checks/collar_depth.py $(FINAL).v --repair '$(REPAIRED)'

final-scan-shift: $(FINAL).odb
	SIMULATE="$(gate_simulate)" checks/scan_shift.sh $(FINAL).v build/scan_shift_$(FINAL_STAGE)

# Rebuilds every stage whose inputs changed, runs the whole sign-off and then
# the own checks, each after a failure too. RECORD=1 renews runs/signoff.csv,
# and RELEASE_BARS=1 applies the release bars, which a recording run cannot.
SIGNOFF_JOBS ?= 8

signoff: gds views
	@mkdir -p build/signoff
	@failed=""; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) $(if $(RECORD),--record) $(if $(RELEASE_BARS),--release) \
	    > build/signoff/$(DESIGN).log 2>&1 || failed=" sign-off"; \
	tail -n 3 build/signoff/$(DESIGN).log; \
	for step in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: sign-off command and own checks passed"

# DRC draws beyond the default one. These twelve were picked from the draws
# of 39 seeds on release 1.3's layout, and with the default one they take 321
# of the die's 459 windows on release 1.4's (runs/release_1_4.rst). Each draw
# runs in a folder of its own, and make -j runs several at once.
DRC_SEEDS := 37 21 36 29 18 30 25 34 16 8 5 15
DRC_JOBS  ?= 3

.PHONY: drc-seeds
drc-seeds: $(foreach seed,$(DRC_SEEDS),drc-seed-$(seed))

drc-seed-%: FORCE
	@mkdir -p build/signoff
	signoff run signoff/$(DESIGN).toml --only drc --seed $* -j $(DRC_JOBS) \
	    --out build/signoff/$(DESIGN).drc_$* > build/signoff/$(DESIGN).drc_$*.log 2>&1 \
	    || (tail -n 20 build/signoff/$(DESIGN).drc_$*.log; exit 1)
	@grep -E '^(PASS|FAIL) ' build/signoff/$(DESIGN).drc_$*.log

# ------------------------------------------------------------------------------
# Clock tree report
# ------------------------------------------------------------------------------

# One session a corner. A stage with a SPEF of its own is timed on it, any
# other on wires estimated from the placement. CLOCK_ACTIVITY, the activity
# table of a sign-off run of the same layout, adds the clock power at TT.
CLOCK_STAGE    ?= $(FINAL_STAGE)
CLOCK_DIR       = build/clock_report/$(CLOCK_STAGE)
CLOCK_ACTIVITY ?=

.PHONY: clock-report test-clock-report

clock-report: $(FLOW)/$(CLOCK_STAGE).odb
	@mkdir -p $(CLOCK_DIR)
	@spef=$(FLOW)/$(CLOCK_STAGE).spef; test -f $$spef || spef=""; \
	for corner in slow fast $(if $(CLOCK_ACTIVITY),typical); do \
	    activity=""; test $$corner = typical && activity=$(CLOCK_ACTIVITY); \
	    CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_CORNER=$$corner CLOCK_SPEF=$$spef CLOCK_ACTIVITY=$$activity \
	        CLOCK_REPORT_DIR=$(CLOCK_DIR) FLOW_THREADS=4 \
	        $(LAYOUT) flow/report_clock_tree.tcl > $(CLOCK_DIR)/$$corner.log 2>&1; status=$$?; \
	    grep '^clocktree:' $(CLOCK_DIR)/$$corner.log || tail -20 $(CLOCK_DIR)/$$corner.log; \
	    test $$status -eq 0 || exit 1; \
	done

test-clock-report: $(FLOW)/$(FINAL_STAGE).odb
	CLOCK_STAGE=$(FINAL_STAGE) LAYOUT="$(LAYOUT)" checks/test_clock_report.sh

# ------------------------------------------------------------------------------
# Hand-off set
# ------------------------------------------------------------------------------

HANDOFF         := build/handoff_$(RELEASE)
HANDOFF_THREADS ?= 4

.PHONY: handoff handoff-check test-handoff-check

# The shift and BIST modes get models of their own, because their port timing
# differs from func at both corners (checks/model_modes.py). In shift, the scan
# inputs gain setup and hold checks, and the stream, time-of-day, reset and
# ready inputs lose theirs to case analysis. In BIST, bist_start gains its
# checks, which func removes by holding it low. In shift, scan_en must carry a
# setup and a hold check, because the tester switches it between shift and
# capture.
TEST_MODES    := shift bist
HANDOFF_FILES := $(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(DESIGN).spef \
                 $(DESIGN)_slow.lib $(DESIGN)_fast.lib \
                 $(foreach mode,$(TEST_MODES),$(DESIGN)_$(mode)_slow.lib $(DESIGN)_$(mode)_fast.lib) \
                 $(foreach mode,func $(TEST_MODES),$(DESIGN).$(mode).sdc) \
                 $(DESIGN)_pins.csv $(DESIGN).scandef

# The test modes' views are kept, though only the copies are asked for.
.SECONDARY: $(foreach mode,$(TEST_MODES),$(addprefix $(VIEWS)/$(DESIGN),_$(mode)_slow.lib _$(mode)_fast.lib .$(mode).sdc))

# A test mode's sessions read the functional SPEF and write beside the views.
$(VIEWS)/$(DESIGN)_%_slow.lib $(VIEWS)/$(DESIGN).%.sdc: $(VIEWS)/$(DESIGN).spef flow/14_views.tcl $(FLOW_COMMON) $(SDC)
	@mkdir -p $(FLOW)/logs
	VIEW_STAGE=$(HANDOFF_STAGE) VIEW_MODE=$* VIEW_CORNER=slow VIEWS_DIR=$(VIEWS) FLOW_THREADS=$(HANDOFF_THREADS) $(LAYOUT) flow/14_views.tcl \
	    > $(FLOW)/logs/views_$*_slow.log 2>&1 || (tail -20 $(FLOW)/logs/views_$*_slow.log; exit 1)
	@grep '^model:' $(FLOW)/logs/views_$*_slow.log

$(VIEWS)/$(DESIGN)_%_fast.lib: $(VIEWS)/$(DESIGN).spef flow/14_views.tcl $(FLOW_COMMON) $(SDC)
	@mkdir -p $(FLOW)/logs
	VIEW_STAGE=$(HANDOFF_STAGE) VIEW_MODE=$* VIEW_CORNER=fast VIEWS_DIR=$(VIEWS) FLOW_THREADS=$(HANDOFF_THREADS) $(LAYOUT) flow/14_views.tcl \
	    > $(FLOW)/logs/views_$*_fast.log 2>&1 || (tail -20 $(FLOW)/logs/views_$*_fast.log; exit 1)
	@grep '^model:' $(FLOW)/logs/views_$*_fast.log

$(HANDOFF)/$(DESIGN)_pins.csv $(HANDOFF)/$(DESIGN).scandef &: $(FLOW)/$(HANDOFF_STAGE).odb flow/15_handoff.tcl flow/settings.tcl
	@mkdir -p $(HANDOFF) $(FLOW)/logs
	VIEW_STAGE=$(HANDOFF_STAGE) HANDOFF_DIR=$(HANDOFF) FLOW_RESULTS=$(FLOW) $(LAYOUT) flow/15_handoff.tcl > $(FLOW)/logs/handoff.log 2>&1 \
	    || (tail -20 $(FLOW)/logs/handoff.log; exit 1)
	@grep '^handoff:' $(FLOW)/logs/handoff.log

$(HANDOFF)/$(DESIGN).gds: $(FLOW)/$(HANDOFF_STAGE).gds
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/$(DESIGN).func.sdc: $(VIEWS)/$(DESIGN).sdc
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/%: $(VIEWS)/%
	@mkdir -p $(HANDOFF)
	cp $< $@

handoff-check: $(HANDOFF)/$(DESIGN).lef $(FLOW)/$(HANDOFF_STAGE).odb
	CHECK_LEF=$(HANDOFF)/$(DESIGN).lef CHECK_DEF=$(FLOW)/$(HANDOFF_STAGE).def $(LAYOUT) flow/check_handoff.tcl

test-handoff-check: $(addprefix $(HANDOFF)/,$(DESIGN).lef $(DESIGN)_slow.lib $(DESIGN)_bist_slow.lib) $(FLOW)/$(HANDOFF_STAGE).odb
	LAYOUT="$(LAYOUT)" checks/test_handoff_check.sh $(HANDOFF) $(FLOW)/$(HANDOFF_STAGE).def

# The manifest is written only once every file of the set holds data and the
# checks have passed.
handoff: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES)) handoff-check
	$(PYTHON_EXE) checks/model_modes.py --timed shift:scan_en $(HANDOFF)/$(DESIGN)_slow.lib $(foreach mode,$(TEST_MODES),$(mode)=$(HANDOFF)/$(DESIGN)_$(mode)_slow.lib)
	$(PYTHON_EXE) checks/model_modes.py --timed shift:scan_en $(HANDOFF)/$(DESIGN)_fast.lib $(foreach mode,$(TEST_MODES),$(mode)=$(HANDOFF)/$(DESIGN)_$(mode)_fast.lib)
	@rm -f $(HANDOFF)/manifest.txt
	@cd $(HANDOFF) && for file in $(HANDOFF_FILES); do \
	    test -s $$file || { echo "handoff: $$file is missing or empty"; exit 1; }; \
	done
	@cd $(HANDOFF) && { printf '%-28s %12s  %s\n' file bytes sha256; \
	    for file in $(HANDOFF_FILES); do \
	        printf '%-28s %12s  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1); \
	    done; } > manifest.txt
	@cat $(HANDOFF)/manifest.txt

clean:
	rm -rf build/synth build/flow build/stamps build/signoff build/bench build/equiv build/scan_shift build/scan_shift_* \
	    build/xcheck build/views_* build/handoff_*
