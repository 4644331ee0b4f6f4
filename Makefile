# ============================================================================
# Makefile : gc_decoder build, checks and flow stages
# ============================================================================

DESIGN      := gc_decoder
BUILD_DIR   := build/$(DESIGN)
STAMPS      := $(BUILD_DIR)/stamps
CONFIG      := signoff/$(DESIGN).toml
LIMITS      := signoff/$(DESIGN).limits.toml
THREADS     ?= 4

NETLIST     := $(BUILD_DIR)/synth/$(DESIGN).v
FUNC_SDC    := constraints/$(DESIGN)_func.sdc
SHIFT_SDC   := constraints/$(DESIGN)_shift.sdc
SDC_FILES   := $(FUNC_SDC) $(SHIFT_SDC) constraints/$(DESIGN)_common.sdc
PLACED_ODB  ?= $(BUILD_DIR)/3_place.odb

export PDK_ROOT  ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export THREADS
export OMP_NUM_THREADS := $(THREADS)

# Sources, in the order that design.json gives
RTL         := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH       := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
MODELS      := $(wildcard tb/models/*.sv)
CASES       := $(shell find tests/cases -type f 2>/dev/null | sort)
CELL_STUBS  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox.v

# The RTL carries no timescale, and the kit's stubs are one file of many modules
LINT_FLAGS  := --lint-only -Wall -Wno-fatal -Wno-TIMESCALEMOD -Wno-DECLFILENAME --top-module $(DESIGN)

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.PHONY: all rtl-lint synth synth-units bench sram-margin sram-margin-place early FORCE

all: rtl-lint synth sram-margin

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp is rewritten only when the hashes of its inputs, or its settings,
# change, so a stage that depends on it reruns on a change of content and not
# of date.
define stamp
$(STAMPS)/$(1).sha256: FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stamp,lint,design.json $(sort $(RTL) $(wildcard rtl/*.sv)) $(MODELS),$(LINT_FLAGS)))
# Synthesis reads only the RTL list of design.json, so bench edits leave it be
$(eval $(call stamp,synth,$(RTL) flow/synth.tcl flow/flatten_gates.py,$(RTL)))
$(eval $(call stamp,synth_timing,$(NETLIST) $(SDC_FILES) flow/synth_timing.tcl))
$(eval $(call stamp,bench,design.json $(CONFIG) $(LIMITS) $(RTL) $(BENCH) $(MODELS) $(CASES)))
$(eval $(call stamp,sram_margin,$(NETLIST) $(SDC_FILES) scripts/sram_capture_margin.tcl))

# Built inputs come first
$(STAMPS)/synth_timing.sha256 $(STAMPS)/sram_margin.sha256: $(NETLIST)

FORCE:

# ----------------------------------------------------------------------------
# RTL lint
# ----------------------------------------------------------------------------

rtl-lint: $(BUILD_DIR)/lint/lint.log

# Every unit in rtl/ must be in design.json, since sign-off and synthesis read
# only that list.
$(BUILD_DIR)/lint/lint.log: $(STAMPS)/lint.sha256
	@mkdir -p $(@D)
	@missing="$(filter-out $(RTL),$(wildcard rtl/*.sv))"; \
	if [ -n "$$missing" ]; then echo "rtl-lint: design.json lacks $$missing"; exit 1; fi
	verilator $(LINT_FLAGS) $(RTL) $(MODELS) $(CELL_STUBS) > $@.new 2>&1 || { cat $@.new; exit 1; }
	@grep -c '^%Warning' $@.new | xargs echo "rtl-lint: warnings"
	@mv $@.new $@

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(NETLIST) $(BUILD_DIR)/synth/timing_ss.rpt

$(NETLIST): $(STAMPS)/synth.sha256
	@mkdir -p $(@D)
	SYNTH_TOP=$(DESIGN) SYNTH_FILES="$(RTL)" SYNTH_DIR=$(@D) \
	    yosys -q -l $(@D)/yosys.log -c flow/synth.tcl
	@grep -A3 'Chip area' $(@D)/cells.rpt | head -3

$(BUILD_DIR)/synth/timing_ss.rpt: $(STAMPS)/synth_timing.sha256
	SYNTH_DIR=$(@D) openroad -threads $(THREADS) -no_init -no_splash -exit \
	    flow/synth_timing.tcl > $@.log 2>&1 || { cat $@.log; exit 1; }
	@grep -v '^\[' $@.log > $@ && rm $@.log
	@grep 'worst slack\|^tns\|^After\|^Netlist' $@

# Cell count by unit, from a run that keeps the hierarchy
synth-units: $(BUILD_DIR)/synth_units/units_summary.rpt

$(BUILD_DIR)/synth_units/units_summary.rpt: $(STAMPS)/synth.sha256
	@mkdir -p $(@D)
	SYNTH_TOP=$(DESIGN) SYNTH_FILES="$(RTL)" SYNTH_DIR=$(@D) SYNTH_HIERARCHY=1 \
	    yosys -q -l $(@D)/yosys.log -c flow/synth.tcl
	@cat $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

bench: $(BUILD_DIR)/bench/passed

$(BUILD_DIR)/bench/passed: $(STAMPS)/bench.sha256
	@mkdir -p $(@D)
	signoff run $(CONFIG) --only lock,design,bench -j $(THREADS)
	@touch $@

sram-margin: $(BUILD_DIR)/sram/synth.rpt

$(BUILD_DIR)/sram/synth.rpt: $(STAMPS)/sram_margin.sha256
	SRAM_DESIGN=$(NETLIST) SRAM_REPORT=$@ \
	    openroad -threads $(THREADS) -no_init -no_splash -exit scripts/sram_capture_margin.tcl

# Placed database, with wire estimates and ideal clocks
sram-margin-place: $(PLACED_ODB)
	SRAM_DESIGN=$(PLACED_ODB) SRAM_PARASITICS=placement SRAM_REPORT=$(BUILD_DIR)/sram/place.rpt \
	    openroad -threads $(THREADS) -no_init -no_splash -exit scripts/sram_capture_margin.tcl

early: $(PLACED_ODB)
	signoff run $(CONFIG) --early $(PLACED_ODB) -j $(THREADS)

# ----------------------------------------------------------------------------
# Physical flow: floorplan, place, check-floorplan
# ----------------------------------------------------------------------------

include flow/pnr.mk

# ----------------------------------------------------------------------------
# Checks of the routed block
# ----------------------------------------------------------------------------

# make check-ir, the project's own drop of the cell grid while sign-off's IR
# check could not run on a supply in seven pieces, is retired: sign-off's
# ir check ran on run 14's routed final, with the chip's feed points.
.PHONY: clock-report check-rules negative negative-final record scan-final xstate sram-margin-final power-sources signoff

FINAL_ODB   := $(BUILD_DIR)/final/$(DESIGN).odb
FINAL_GDS   := $(BUILD_DIR)/final/$(DESIGN).gds
OR_PYTHON    = openroad -python -no_init -no_splash -exit

# Clock trunk layers, reserved bands and padding
check-rules: $(FINAL_ODB)
	RULES_DB=$(FINAL_ODB) RULES_REPORT=$(BUILD_DIR)/reports/check_rules.rpt \
	    $(OR_PYTHON) scripts/check_rules.py

scan-final: $(FINAL_ODB)
	tests/scan/run.sh $(FINAL_ODB) $(BUILD_DIR)/scan_final

xstate:
	tests/xstate/run.sh

sram-margin-final: $(FINAL_ODB)
	SRAM_DESIGN=$(FINAL_ODB) SRAM_PARASITICS=$(BUILD_DIR)/final/$(DESIGN).spef SRAM_CLOCKS=propagated \
	    SRAM_REPORT=$(BUILD_DIR)/sram/final.rpt \
	    openroad -threads $(THREADS) -no_init -no_splash -exit scripts/sram_capture_margin.tcl

# Each own check on a broken copy of its input, where it must fail
negative: $(PLACED_ODB)
	tests/xstate/negative.sh build/negative
	tests/scan/negative.sh $(PLACED_ODB) build/negative
	tests/sram_margin/run.sh $(PLACED_ODB) build/negative

# The checks that need the routed block, on broken copies of their inputs
negative-final: $(FINAL_ODB)
	RULES_DB=$(FINAL_ODB) RULES_WORK=build/negative/rules openroad -threads 1 -python -no_init -no_splash -exit tests/rules/bad_copies.py

# A reading of a clock tree at its stage, for trials (judges nothing). The
# database is not a prerequisite, so that a trial's build folder can be
# named with BUILD_DIR without make rebuilding it.
CLOCK_STAGE ?= 4_cts
CLOCK_LOG    = $(BUILD_DIR)/logs/clock_report.log
clock-report:
	@test -f $(BUILD_DIR)/$(CLOCK_STAGE).odb || { echo "clock-report: no $(BUILD_DIR)/$(CLOCK_STAGE).odb"; exit 1; }
	@mkdir -p $(BUILD_DIR)/reports $(BUILD_DIR)/logs
	@rm -f $(BUILD_DIR)/reports/clock_$(CLOCK_STAGE).rpt
	@for part in slew latency; do \
	    CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_PART=$$part openroad -threads $(THREADS) -no_init -no_splash -exit \
	        scripts/clock_tree_report.tcl > $(CLOCK_LOG) 2>&1 || { tail $(CLOCK_LOG); exit 1; }; \
	    grep -v '^\[' $(CLOCK_LOG) >> $(BUILD_DIR)/reports/clock_$(CLOCK_STAGE).rpt; \
	done
	@cat $(BUILD_DIR)/reports/clock_$(CLOCK_STAGE).rpt

# Main figures of the last whole sign-off run, which its record check
# holds the next runs to
record:
	python3 scripts/record_figures.py build/signoff/$(DESIGN)/report.json runs/signoff.csv

# Feed points of the sign-off's IR-drop run, generated from the floorplan's
# supply pins and committed
power-sources: $(BUILD_DIR)/2_floorplan.odb
	SOURCES_DB=$< SOURCES_TOML=signoff/$(DESIGN).power.toml $(OR_PYTHON) scripts/power_sources.py

# Every check on the block built from a clean checkout. Each step runs even
# when an earlier one fails, and the target fails if any did.
signoff: $(FINAL_GDS) views
	@failed=""; \
	signoff run $(CONFIG) -j $(THREADS) --out build/signoff/$(DESIGN) || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory check-rules       || failed="$$failed check-rules"; \
	$(MAKE) --no-print-directory check-views       || failed="$$failed check-views"; \
	$(MAKE) --no-print-directory scan-final        || failed="$$failed scan-final"; \
	$(MAKE) --no-print-directory xstate            || failed="$$failed xstate"; \
	$(MAKE) --no-print-directory sram-margin-final || failed="$$failed sram-margin-final"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# ----------------------------------------------------------------------------
# Four-state check on broken RTL copies
# ----------------------------------------------------------------------------

# The part of make negative that needs only the RTL, so that it runs before
# any placed database exists
NEGATIVE_DIR ?= build/negative

.PHONY: negative-xstate
negative-xstate:
	tests/xstate/negative.sh $(NEGATIVE_DIR)

# ----------------------------------------------------------------------------
# Scan and clock-gating reports
# ----------------------------------------------------------------------------

.PHONY: scan-report gating-report negative-reports

# As for clock-report, the database is not a prerequisite, so that a report
# can read another build's database without make rebuilding it
REPORT_DB       ?= $(FINAL_ODB)
REPORT_SPEF     ?= $(BUILD_DIR)/final/$(DESIGN).spef
GATING_ACTIVITY ?= build/signoff/$(DESIGN)/activity/activity.tcl
TYPICAL_LIB     ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
TYPICAL_LIBS     = $(TYPICAL_LIB) $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_TT_1p8V_25C.lib)
GATING_INPUTS    = GATING_LIBS="$(TYPICAL_LIBS)" GATING_SPEF=$(REPORT_SPEF) \
                   GATING_SDC=constraints/$(DESIGN)_common.sdc

# Scan share, chains, balance and the flops left off
scan-report:
	@test -f $(REPORT_DB) || { echo "scan-report: no $(REPORT_DB)"; exit 1; }
	SCAN_REPORT_DB=$(REPORT_DB) SCAN_REPORT=$(BUILD_DIR)/reports/scan_report.rpt \
	    openroad -threads 1 -no_init -no_splash -exit scripts/scan_report.tcl

# Registers behind gates, and clock power at tt with the workload's activity,
# which a sign-off run writes
gating-report:
	@for file in $(REPORT_DB) $(REPORT_SPEF) $(GATING_ACTIVITY); do \
	    test -f $$file || { echo "gating-report: no $$file"; exit 1; }; \
	done
	$(GATING_INPUTS) GATING_DB=$(REPORT_DB) GATING_ACTIVITY=$(GATING_ACTIVITY) \
	    GATING_REPORT=$(BUILD_DIR)/reports/gating_report.rpt \
	    openroad -threads $(THREADS) -no_init -no_splash -exit scripts/gating_report.tcl

# Both reports on broken copies of their inputs, where they must fail
negative-reports:
	tests/scan_report/run.sh $(REPORT_DB) $(NEGATIVE_DIR)/scan_report
	$(GATING_INPUTS) tests/gating_report/run.sh $(REPORT_DB) $(GATING_ACTIVITY) $(NEGATIVE_DIR)/gating_report
