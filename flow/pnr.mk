# ============================================================================
# pnr.mk : floorplan and placement of gc_decoder
# ============================================================================

DESIGN        ?= gc_decoder
BLOCK_DIR     ?= flow/$(DESIGN)
BUILD_DIR     ?= build/$(DESIGN)
NETLIST       ?= $(BUILD_DIR)/synth/$(DESIGN).v
FUNC_SDC      ?= constraints/$(DESIGN)_func.sdc
SDC_INPUTS     = $(wildcard constraints/$(DESIGN)_*.sdc)

OPENROAD      ?= openroad
THREADS       ?= 4
OPENROAD_RUN   = $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit

# Detailed routing takes most of the run, and its result depends on the
# thread count, which is therefore fixed.
ROUTE_THREADS ?= 12
PYTHON        ?= $(or $(PYTHON_EXE),python3)

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/sky130hd
TECH_LEF      ?= $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF      ?= $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
SLOW_LIB      ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_DIR      ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS         ?= sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

MACRO_LEFS     = $(foreach sram,$(SRAMS),$(BUILD_DIR)/lib/$(sram).lef)
MACRO_LIBS     = $(foreach sram,$(SRAMS),$(BUILD_DIR)/lib/$(sram)_TT_1p8V_25C.lib)

export DESIGN BLOCK_DIR BUILD_DIR NETLIST FUNC_SDC
export PLATFORM_DIR TECH_LEF CELL_LEF SLOW_LIB MACRO_LEFS MACRO_LIBS

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: rules floorplan place check-floorplan cts global-route route extract eco final views gds

rules:           $(BUILD_DIR)/rules/bands.tcl
floorplan:       $(BUILD_DIR)/2_floorplan.odb
place:           $(BUILD_DIR)/3_place.odb
cts:             $(BUILD_DIR)/4_cts.odb
global-route:    $(BUILD_DIR)/5_1_global_route.odb
route:           $(BUILD_DIR)/5_2_route.odb
extract:         $(BUILD_DIR)/5_2_route.spef
eco:             $(BUILD_DIR)/5_3_eco.odb
final:           $(BUILD_DIR)/final/$(DESIGN).odb
gds:             $(BUILD_DIR)/final/$(DESIGN).gds

check-floorplan: $(BUILD_DIR)/3_place.odb
	@mkdir -p $(BUILD_DIR)/logs
	$(OPENROAD_RUN) -log $(BUILD_DIR)/logs/check_floorplan.log scripts/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Run-time SRAM views
# ----------------------------------------------------------------------------

# The views cap some inputs at 0.04 ns, the last point of their tables, which
# stops repair_design at the slow corner. The copies drop that cap and the
# SDC's own limit holds there.
$(BUILD_DIR)/lib/%.lib: $(SRAM_DIR)/lib/%.lib
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@

# The LEFs give no antenna gate area, so nets into the macros could break the
# antenna rule in the GDS while the router's check passes. The copies give
# every input pin 0.06 um2 of gate, which lets antenna repair protect them.
$(BUILD_DIR)/lib/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	sed -e 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@

# ----------------------------------------------------------------------------
# Outline and rules
# ----------------------------------------------------------------------------

$(BUILD_DIR)/outline.tcl: $(NETLIST) flow/lib/outline.tcl flow/lib/load.tcl $(BLOCK_DIR)/setup.tcl $(MACRO_LIBS) $(MACRO_LEFS)
	@mkdir -p $(BUILD_DIR)/logs
	$(OPENROAD_RUN) -log $(BUILD_DIR)/logs/1_outline.log flow/lib/outline.tcl

$(BUILD_DIR)/rules/bands.tcl: $(BUILD_DIR)/outline.tcl rules/generate_rules.tcl $(BLOCK_DIR)/setup.tcl
	tclsh rules/generate_rules.tcl $(BLOCK_DIR)/setup.tcl $(BUILD_DIR)/outline.tcl \
	    $(TECH_LEF) $(CELL_LEF) $(SLOW_LIB) $(BUILD_DIR)/rules

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Stage name, script, input, other dependencies and thread count
define stage
$(BUILD_DIR)/$(1).odb: $(3) $(2) flow/lib/load.tcl $(BLOCK_DIR)/setup.tcl $(BUILD_DIR)/rules/bands.tcl $(MACRO_LIBS) $(MACRO_LEFS) $(4)
	@mkdir -p $(BUILD_DIR)/logs
	$(OPENROAD) -threads $(or $(5),$(THREADS)) -no_init -no_splash -exit -log $(BUILD_DIR)/logs/$(1).log $(2)
endef

LAYOUT_INPUTS  = flow/lib/corners.tcl $(BLOCK_DIR)/layout.tcl

$(eval $(call stage,2_1_floorplan,flow/lib/floorplan.tcl,$(NETLIST),$(BLOCK_DIR)/floorplan.tcl))
$(eval $(call stage,2_2_scan,flow/lib/scan_replace.tcl,$(BUILD_DIR)/2_1_floorplan.odb))
$(eval $(call stage,2_floorplan,flow/lib/pdn.tcl,$(BUILD_DIR)/2_2_scan.odb))
$(eval $(call stage,3_1_global_place,flow/lib/global_place.tcl,$(BUILD_DIR)/2_floorplan.odb,flow/lib/scan_stitch.tcl flow/lib/fanout_tree.tcl $(SDC_INPUTS)))
$(eval $(call stage,3_place,flow/lib/place.tcl,$(BUILD_DIR)/3_1_global_place.odb,$(SDC_INPUTS)))
$(eval $(call stage,4_1_tree,flow/lib/cts.tcl,$(BUILD_DIR)/3_place.odb,flow/lib/clone_gates.tcl flow/lib/clock_slew.tcl $(LAYOUT_INPUTS) $(SDC_INPUTS)))
$(eval $(call stage,4_cts,flow/lib/cts_repair.tcl,$(BUILD_DIR)/4_1_tree.odb,flow/lib/clone_gates.tcl flow/lib/band_clocks.tcl flow/lib/gate_balance.tcl flow/lib/ports.tcl flow/lib/clock_slew.tcl $(LAYOUT_INPUTS) $(SDC_INPUTS)))
$(eval $(call stage,5_1_global_route,flow/lib/global_route.tcl,$(BUILD_DIR)/4_cts.odb,flow/lib/hold_mend.tcl $(LAYOUT_INPUTS) $(SDC_INPUTS)))
$(eval $(call stage,5_2_route,flow/lib/detail_route.tcl,$(BUILD_DIR)/5_1_global_route.odb,$(LAYOUT_INPUTS),$(ROUTE_THREADS)))

# Extraction runs in a session of its own, since it drops the router's
# patches from the database
$(BUILD_DIR)/5_2_route.spef: $(BUILD_DIR)/5_2_route.odb flow/lib/extract.tcl flow/lib/load.tcl $(LAYOUT_INPUTS) $(SDC_INPUTS)
	@mkdir -p $(BUILD_DIR)/logs
	$(OPENROAD_RUN) -log $(BUILD_DIR)/logs/5_2_extract.log flow/lib/extract.tcl

$(eval $(call stage,5_3_eco_repair,flow/lib/eco.tcl,$(BUILD_DIR)/5_2_route.odb,flow/lib/hold_mend.tcl flow/lib/clock_slew.tcl flow/lib/ports.tcl $(LAYOUT_INPUTS) $(SDC_INPUTS) $(BUILD_DIR)/5_2_route.spef,$(ROUTE_THREADS)))
# The ECO routing stops on a pin that has no access point (DRT-1231). It is
# then run again, up to ECO_ATTEMPTS times in all, with the pins that the
# log names in 5_3_eco_blocked.txt, whose cells eco_route.tcl moves.
ECO_ATTEMPTS ?= 4
ECO_LOG       = $(BUILD_DIR)/logs/5_3_eco.log
ECO_BLOCKED   = $(BUILD_DIR)/5_3_eco_blocked.txt

$(BUILD_DIR)/5_3_eco.odb: $(BUILD_DIR)/5_3_eco_repair.odb flow/lib/eco_route.tcl flow/lib/load.tcl $(BLOCK_DIR)/setup.tcl $(BUILD_DIR)/rules/bands.tcl $(MACRO_LIBS) $(MACRO_LEFS) $(LAYOUT_INPUTS) $(SDC_INPUTS)
	@mkdir -p $(BUILD_DIR)/logs
	rm -f $(ECO_BLOCKED)
	@for attempt in $$(seq $(ECO_ATTEMPTS)); do \
	    $(OPENROAD) -threads $(ROUTE_THREADS) -no_init -no_splash -exit -log $(ECO_LOG) flow/lib/eco_route.tcl && exit 0; \
	    grep -q 'DRT-1231' $(ECO_LOG) || exit 1; \
	    cp $(ECO_LOG) $(BUILD_DIR)/logs/5_3_eco_attempt$$attempt.log; \
	    sed -n 's/.*Pin \([^ ]*\) does not have access point.*/\1/p' $(ECO_LOG) >> $(ECO_BLOCKED); \
	    echo "5_3_eco: attempt $$attempt stopped on pins without access: $$(sort -u $(ECO_BLOCKED) | tr '\n' ' ')"; \
	done; exit 1

# The final database comes straight from routing, or from the ECO stage
# with FINAL_SOURCE=5_3_eco. On run 12 the ECO stage stopped in its
# antenna round (DRT-0352, congested guides after repair_antennas).
FINAL_SOURCE  ?= 5_2_route
export FINAL_SOURCE

$(BUILD_DIR)/final/$(DESIGN).odb: $(BUILD_DIR)/$(FINAL_SOURCE).odb flow/lib/finish.tcl flow/lib/load.tcl $(LAYOUT_INPUTS) $(SDC_INPUTS)
	@mkdir -p $(BUILD_DIR)/logs
	$(OPENROAD_RUN) -log $(BUILD_DIR)/logs/6_final.log flow/lib/finish.tcl

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Every view goes to one folder for the chip. Each corner's SPEF and
# Liberty model are written in a session of their own, with only that
# corner's cells loaded.
VIEWS_DIR     ?= $(BUILD_DIR)/views
SHIFT_SDC     ?= constraints/$(DESIGN)_shift.sdc
VIEW_CORNERS   = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_PART_ss_100C_1v60 = slow
VIEW_PART_tt_025C_1v80 = typ
VIEW_PART_ff_n40C_1v95 = fast
VIEW_INPUTS    = $(BUILD_DIR)/final/$(DESIGN).odb flow/lib/views.tcl flow/lib/load.tcl $(LAYOUT_INPUTS) $(SDC_INPUTS) $(MACRO_LIBS) $(MACRO_LEFS)
TIMING_VIEWS   = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)
ABSTRACT_VIEWS = $(addprefix $(VIEWS_DIR)/$(DESIGN),.lef _pins.csv _scan.txt .v _power.v)
export VIEWS_DIR SHIFT_SDC

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEW_INPUTS)
	@mkdir -p $(@D) $(BUILD_DIR)/logs
	VIEW_PART=$(VIEW_PART_$*) $(OPENROAD_RUN) -log $(BUILD_DIR)/logs/6_views_$*.log flow/lib/views.tcl

$(VIEWS_DIR)/$(DESIGN)_func.sdc: $(VIEWS_DIR)/$(DESIGN)_tt_025C_1v80.lib

$(ABSTRACT_VIEWS) &: $(VIEW_INPUTS)
	@mkdir -p $(VIEWS_DIR) $(BUILD_DIR)/logs
	VIEW_PART=abstract $(OPENROAD_RUN) -log $(BUILD_DIR)/logs/6_views_abstract.log flow/lib/views.tcl

$(VIEWS_DIR)/$(DESIGN).gds: $(BUILD_DIR)/final/$(DESIGN).gds
	@mkdir -p $(@D)
	cp $< $@

views: $(TIMING_VIEWS) $(VIEWS_DIR)/$(DESIGN)_func.sdc $(ABSTRACT_VIEWS) $(VIEWS_DIR)/$(DESIGN).gds

# ----------------------------------------------------------------------------
# Checks of the views
# ----------------------------------------------------------------------------

.PHONY: check-views negative-views

VIEW_REPORTS  ?= $(BUILD_DIR)/reports/views
PORT_TIMING    = $(foreach corner,$(VIEW_CORNERS),$(VIEW_REPORTS)/port_timing_$(corner).tsv)
VIEW_CHECK_ENV = VIEW_DB=$(BUILD_DIR)/final/$(DESIGN).odb VIEW_GDS=$(VIEWS_DIR)/$(DESIGN).gds

# Port timing of the final block at each corner, on the corner's SPEF
$(VIEW_REPORTS)/port_timing_%.tsv: $(VIEWS_DIR)/$(DESIGN)_%.lib scripts/view_port_timing.tcl
	@mkdir -p $(@D) $(BUILD_DIR)/logs
	PORT_CORNER=$(VIEW_PART_$*) PORT_SPEF=$(VIEWS_DIR)/$(DESIGN)_$*.spef PORT_TIMING=$@ \
	    $(OPENROAD_RUN) -log $(BUILD_DIR)/logs/port_timing_$*.log scripts/view_port_timing.tcl

# The LEF against the GDS and database, each Liberty model against the
# block's port timing at its corner. Every check runs, and the target fails
# if any did.
check-views: $(PORT_TIMING) $(ABSTRACT_VIEWS) $(VIEWS_DIR)/$(DESIGN).gds
	@failed=""; \
	$(VIEW_CHECK_ENV) VIEW_LEF=$(VIEWS_DIR)/$(DESIGN).lef VIEW_REPORT=$(VIEW_REPORTS)/check_lef.rpt \
	    $(OPENROAD) -python -no_init -no_splash -exit scripts/check_lef_view.py || failed="$$failed lef"; \
	for corner in $(VIEW_CORNERS); do \
	    $(PYTHON) scripts/check_liberty_view.py $(VIEWS_DIR)/$(DESIGN)_$$corner.lib \
	        $(VIEW_REPORTS)/port_timing_$$corner.tsv $(VIEW_REPORTS)/check_liberty_$$corner.rpt || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-views: failed:$$failed"; exit 1; fi; \
	echo "check-views: every view passed"

# Both checks on broken copies of the views, where they must fail
negative-views: $(PORT_TIMING) $(ABSTRACT_VIEWS) $(VIEWS_DIR)/$(DESIGN).gds
	$(VIEW_CHECK_ENV) VIEWS_DIR=$(VIEWS_DIR) VIEW_REPORTS=$(VIEW_REPORTS) OPENROAD=$(OPENROAD) PYTHON=$(PYTHON) \
	    tests/views/run.sh $(BUILD_DIR)/negative/views

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

CELL_GDS      ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
MACRO_GDS      = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

$(BUILD_DIR)/final/$(DESIGN).gds: $(BUILD_DIR)/final/$(DESIGN).odb flow/lib/stream.py
	$(PYTHON) flow/lib/stream.py \
	    --tech $(PLATFORM_DIR)/sky130hd.lyt \
	    --lef $(abspath $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)) \
	    --gds $(CELL_GDS) $(MACRO_GDS) \
	    --def $(BUILD_DIR)/final/$(DESIGN).def \
	    --top $(DESIGN) \
	    --out $@ > $(BUILD_DIR)/logs/6_stream.log 2>&1 || { tail $(BUILD_DIR)/logs/6_stream.log; exit 1; }
	@tail -1 $(BUILD_DIR)/logs/6_stream.log
