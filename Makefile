# Narrows-AME build

DESIGN := narrows_ame
DESIGN_JSON ?= design.json

YOSYS ?= yosys
OPENROAD ?= openroad
SIGNOFF ?= signoff
PYTHON_EXE ?= python3

# Yosys's abc hangs with a long TMPDIR or a dumb terminal
export TMPDIR := /tmp
export TERM ?= xterm
export DESIGN_JSON

OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit

# Revision: A or B. Both share the netlist and the macro views in build/, and each builds its stages
# into a folder of its own, so that both can exist side by side.
REVISION ?= A
REVISION_NAME := $(if $(filter B,$(REVISION)),rev_b,rev_a)
BUILD_DIR := build/$(REVISION_NAME)
export REVISION BUILD_DIR
CONFIG := signoff/$(DESIGN)$(if $(filter B,$(REVISION)),_revb,).toml

RTL_FILES := $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
SDC_FILES := $(wildcard constraints/*.sdc)

SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
VIEWS := $(foreach macro,$(SRAM_MACROS),build/views/$(macro).lef build/views/$(macro).lib)

NETLIST := build/synth/$(DESIGN).v
FLOORPLAN_DB := $(BUILD_DIR)/floorplan/floorplan.odb
PDN_DB := $(BUILD_DIR)/pdn/pdn.odb
GLOBAL_DB := $(BUILD_DIR)/place/global.odb
PLACED_DB := $(BUILD_DIR)/place/placed.odb

.PHONY: all views synth floorplan pdn place place-global early check-floorplan budget ci clean
.DELETE_ON_ERROR:

all: place

# Run-time macro views
views: $(VIEWS)

# Give every macro input an antenna gate area, so that the router protects it
build/views/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	sed 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@

# Drop the 0.04 ns pin slew limit that stops repair_design (listed in the sign-off configuration)
build/views/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@

# Synthesis
synth: $(NETLIST)

$(NETLIST): flow/synth.tcl $(DESIGN_JSON) $(RTL_FILES) $(VIEWS)
	@mkdir -p $(@D)
	$(YOSYS) -q -l build/synth/synth.log -c flow/synth.tcl
	@awk '/ cells$$/ {print "Synthesis: " $$1 " cells against the 48,722 of trial synthesis at five multipliers"; exit}' build/synth/cells.rpt

# Floorplan, macros, pins, taps and scan flops
floorplan: $(FLOORPLAN_DB)

# Revision A's floorplan writes its pins to PIN_FILE, and revision B's floorplan places its pins from it
FLOORPLAN_INPUTS := $(NETLIST) flow/floorplan.tcl flow/common.tcl flow/south_pin_order.txt $(SDC_FILES) $(VIEWS)
PIN_FILE := build/rev_a/floorplan/pins.csv

$(FLOORPLAN_DB): $(FLOORPLAN_INPUTS) $(if $(filter B,$(REVISION)),$(PIN_FILE))
	@mkdir -p $(@D)
	$(OPENROAD_RUN) -log $(BUILD_DIR)/floorplan/floorplan.log flow/floorplan.tcl

ifeq ($(REVISION),B)
$(PIN_FILE): $(FLOORPLAN_INPUTS)
	$(MAKE) floorplan REVISION=A
endif

# Cell area by cluster and nets across every cut, for revision A and for revision B's outline
BUDGET_B_DIR := $(BUILD_DIR)/budget_b

budget: $(FLOORPLAN_DB) flow/budget.tcl flow/regions.tcl
	$(OPENROAD_RUN) -log $(BUILD_DIR)/floorplan/budget.log flow/budget.tcl
	@mkdir -p $(BUDGET_B_DIR)
	REVISION=B FLOORPLAN_DIR=$(BUDGET_B_DIR) $(OPENROAD_RUN) -log $(BUDGET_B_DIR)/floorplan.log flow/floorplan.tcl
	BUDGET_DB=$(BUDGET_B_DIR)/floorplan.odb BUDGET_REPORT=$(BUDGET_B_DIR)/budget.rpt \
		$(OPENROAD_RUN) -log $(BUDGET_B_DIR)/budget.log flow/budget.tcl

# Power grid
pdn: $(PDN_DB)

$(PDN_DB): $(FLOORPLAN_DB) flow/pdn.tcl flow/common.tcl
	@mkdir -p $(@D)
	$(OPENROAD_RUN) -log $(BUILD_DIR)/pdn/pdn.log flow/pdn.tcl

# Placement; PLACE_TIMING=0 places without timing, and a stamp of the setting rebuilds the database when it changes
PLACE_TIMING ?= 1
export PLACE_TIMING
PLACE_STAMP := $(BUILD_DIR)/place/timing-$(PLACE_TIMING).stamp

place-global: $(GLOBAL_DB)

$(PLACE_STAMP):
	@mkdir -p $(@D)
	@rm -f $(BUILD_DIR)/place/timing-*.stamp
	@touch $@

$(GLOBAL_DB): $(PDN_DB) $(PLACE_STAMP) flow/place.tcl flow/common.tcl flow/regions.tcl flow/scan.tcl flow/capture.tcl $(SDC_FILES)
	@mkdir -p $(@D)
	PLACE_STEP=global $(OPENROAD_RUN) -log $(BUILD_DIR)/place/global.log flow/place.tcl

place: $(PLACED_DB)

$(PLACED_DB): $(GLOBAL_DB) flow/place.tcl flow/pictures.tcl
	PLACE_STEP=detail $(OPENROAD_RUN) -log $(BUILD_DIR)/place/detail.log flow/place.tcl
	PICTURE_DB=$@ xvfb-run -a $(OPENROAD) -gui -no_init -no_splash -exit flow/pictures.tcl

# Sign-off of constraints and taps before routing
early: $(PLACED_DB)
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DB)

# Floorplan and scan targets on the placed design
PLACED_FOR_CHECK ?= $(PLACED_DB)
# Stage of that database for the check's utilization band: global or placed
CHECK_STAGE ?= placed

check-floorplan: $(PLACED_FOR_CHECK)
	CHECK_DB=$(PLACED_FOR_CHECK) CHECK_STAGE=$(CHECK_STAGE) timeout 900 $(OPENROAD_RUN) scripts/check_floorplan.tcl

# Continuous integration: stops after global placement, and holds both revisions' global placements to
# the floorplan and scan targets
ci:
	$(SIGNOFF) run $(CONFIG) -D suffix=-ci --only lock,design,bench,coverage,mutants,goals
	$(MAKE) place-global PLACE_TIMING=0
	$(SIGNOFF) run $(CONFIG) -D suffix=-ci --early $(GLOBAL_DB)
	$(MAKE) check-floorplan PLACED_FOR_CHECK=$(GLOBAL_DB) CHECK_STAGE=global PLACE_TIMING=0
	$(MAKE) place-global REVISION=B PLACE_TIMING=0
	$(MAKE) check-floorplan REVISION=B PLACED_FOR_CHECK=build/rev_b/place/global.odb CHECK_STAGE=global PLACE_TIMING=0

clean:
	rm -rf build/views build/synth $(BUILD_DIR)/floorplan $(BUILD_DIR)/pdn $(BUILD_DIR)/place $(BUILD_DIR)/check

# ----------------------------------------------------------------------------
# Verification, sign-off and the later physical stages
# (bench, model, cases, signoff, cts, route, gds)
# ----------------------------------------------------------------------------

# Clock trees, from the placed database
CTS_DB := $(BUILD_DIR)/cts/cts.odb

cts: $(CTS_DB)

$(CTS_DB): $(PLACED_DB) flow/cts.tcl flow/common.tcl $(SDC_FILES)
	@mkdir -p $(@D)
	$(OPENROAD_RUN) -log $(BUILD_DIR)/cts/cts.log flow/cts.tcl

# Port-register clock edits and global routing with repair, antenna diodes and hold repair, then
# detailed routing, and a last antenna round and fill
GLOBAL_ROUTE_DB := $(BUILD_DIR)/route/global.odb
ROUTED_DB := $(BUILD_DIR)/route/routed.odb
ROUTED_DEF := $(BUILD_DIR)/route/$(DESIGN).def

route-global: $(GLOBAL_ROUTE_DB)

$(GLOBAL_ROUTE_DB): $(CTS_DB) flow/route.tcl flow/common.tcl flow/regions.tcl flow/port_clock_edits.tcl flow/port_clocks.tcl flow/antenna.tcl flow/hold.tcl flow/padding.tcl $(SDC_FILES)
	@mkdir -p $(@D)
	ROUTE_STEP=global $(OPENROAD_RUN) -log $(BUILD_DIR)/route/global.log flow/route.tcl

route: $(ROUTED_DB)

# ROUTE_ITERATIONS bounds the detailed router's repair iterations (empty: the router's own limit),
# and ANTENNA_ROUNDS the antenna repairs after it (1). For experiments only, the scripts also read
# PLACE_DENSITY, PLACE_ROUTABILITY and CHANNEL_DENSITY (global placement), ROUTE_ADJUSTMENTS,
# CLOCK_LAYERS, ROUTE_CUGR and ROUTE_CONGESTION_ITERATIONS (global routing), and DETAIL_PADDING (sites of
# padding on each side of every cell in the legalizations of placement, clock trees and global routing,
# run a30), and CTS_ROOM_RESERVE (the part of a 20 um bin that stays free when the clock-tree stage moves
# a leaf and its delay cells into it, run a31); no stamp tracks them, nor the spot settings below.
# ROUTE_THREADS sets the detailed router's threads (8), so that two routes can run side by side;
# ROUTE_RESUME=repaired starts the global-routing stage again from its database after repair, and
# ECO_REROUTE=changed makes the ECO route only the nets that it changed (default all, see flow/eco.tcl),
# and ECO_GLOBAL=incremental keeps the ECO's incremental global routes as the guides of its whole detailed
# route (default full: a whole global route of the repaired netlist first).
ROUTE_ITERATIONS ?=
export ROUTE_ITERATIONS

# Each revision's settings for its crowded spots, the channel mouths where the detailed router
# stalled: global placement caps the density there at SPOT_DENSITY percent and the clock-tree stage
# keeps CTS_SPOT_RESERVE of those bins free. Revision A's three windows are run a33's: run a32's two,
# whose detailed route ended with no violation in 132 minutes (run a29, without them: 302), and the
# mouth where run a32's ECO route stalled; run a33 also moves the SRAMs' far capture registers to
# their pins in global placement (PLACE_CAPTURE_LIMIT, um), and its detailed route ended with no
# violation in 78.5 minutes. Revision B's three are where run b05's route left its markers (run b06).
# ROUTE_THREADS and ANTENNA_ROUNDS are the ones those runs used: both leave the antennas to the ECO
# (run b06's finishing round stopped with DRT-1231), and revision B routes on seven threads so that
# its route can run beside revision A's.
# Revision A's ECO takes the clock steps of run a33-eco3, its release layout: the useful-skew step
# (ECO_USEFUL_SKEW) and the far clock leaf moved among its loads (ECO_CLOCK_LEAF_LIMIT, um), which
# together took sign-off's failing endpoints from 54 to 18 against run a33-eco2 and mended the
# clock-pin slew; revision B's ECO has not been judged with them and leaves them off.
ifeq ($(REVISION),B)
SPOT_WINDOWS ?= 1880 460 1990 620 1880 960 1990 1210 700 940 910 1120
ROUTE_THREADS ?= 7
ANTENNA_ROUNDS ?= 0
PLACE_CAPTURE_LIMIT ?=
ECO_USEFUL_SKEW ?= 0
ECO_CLOCK_LEAF_LIMIT ?= 0
else
SPOT_WINDOWS ?= 1880 480 1990 590 720 960 910 1140 680 560 820 720
ROUTE_THREADS ?= 8
ANTENNA_ROUNDS ?= 0
PLACE_CAPTURE_LIMIT ?= 150
ECO_USEFUL_SKEW ?= 1
ECO_CLOCK_LEAF_LIMIT ?= 700
endif
SPOT_DENSITY ?= 35
CTS_SPOT_RESERVE ?= 0.4
export SPOT_WINDOWS SPOT_DENSITY CTS_SPOT_RESERVE ROUTE_THREADS ANTENNA_ROUNDS PLACE_CAPTURE_LIMIT
export ECO_USEFUL_SKEW ECO_CLOCK_LEAF_LIMIT

DETAILED_DB := $(BUILD_DIR)/route/detailed.odb

$(DETAILED_DB): $(GLOBAL_ROUTE_DB) flow/route.tcl
	ROUTE_STEP=detail $(OPENROAD_RUN) -log $(BUILD_DIR)/route/detail.log flow/route.tcl

# Antenna repair, fill, outputs and extraction, kept apart so that the routes survive a failure here
$(ROUTED_DB) $(ROUTED_DEF) &: $(DETAILED_DB) flow/finish.tcl flow/antenna.tcl flow/port_clocks.tcl
	$(OPENROAD_RUN) -log $(BUILD_DIR)/route/finish.log flow/finish.tcl
	PICTURE_DB=$(ROUTED_DB) xvfb-run -a $(OPENROAD) -gui -no_init -no_splash -exit flow/pictures.tcl

# Timing ECO on the routed database, with sign-off's parasitics where a sign-off run left them
ECO_DB := $(BUILD_DIR)/eco/eco.odb
ECO_DEF := $(BUILD_DIR)/eco/$(DESIGN).def

eco: $(ECO_DB)

# Sign-off's own extraction of the routed layout, which the ECO repairs on: a sign-off run of the
# parasitics check alone, into a folder of its own; the step fails when a corner's SPEF is missing
ROUTED_PARASITICS_DIR := $(BUILD_DIR)/signoff_routed
ROUTED_SPEF := $(foreach corner,ss_100C_1v60 ff_n40C_1v95,$(ROUTED_PARASITICS_DIR)/parasitics/$(corner).spef)

$(ROUTED_SPEF) &: $(ROUTED_DB)
	-$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) -D layout=route/routed --only parasitics --out $(ROUTED_PARASITICS_DIR)
	@for spef in $(ROUTED_SPEF); do \
		test -s $$spef && test $$spef -nt $(ROUTED_DB) || { echo "no sign-off parasitics in $$spef"; exit 1; }; \
	done

# ECO_ROUNDS rounds, each repairing with sign-off's parasitics of the layout before it: the routed
# layout's for the first round, and for each later round those of the round before, from a sign-off
# run of the parasitics check alone on that round's database (folder signoff_roundN). The last round's
# database, DEF, netlists and SPEF become the ECO's. Each round takes its word of the lists below:
# ECO_REROUTES (all: a whole global and detailed route of the repaired netlist; changed: only the nets
# that the round changed), and the repair's margins ECO_SLEW_MARGINS and ECO_CAP_MARGINS (percent) and
# ECO_SETUP_MARGINS (ns), and ECO_ANTENNA_ROUND_COUNTS, the antenna rounds after its detailed route. The
# clock steps run in the first round only. A round runs in flow/eco_round.sh: a changed-nets round
# gives each detailed route a session of its own and routes again near the violations that are left
# (flow/reroute.tcl), since runs a36 to a38 stalled at about 2,160 router violations when one session
# routed more than once (records "Runs a35 to a37 and b07 to b08" and "Runs a38 and a39"). Revision
# A's first round is run a33-eco3's (its antenna round stopped with DRT-1231 after a resume, and the
# round was finished without one). ECO_ROUNDS=2 ECO_ANTENNA_ROUND_COUNTS="0 1" adds the second round
# of runs a36 and a39 to a41, which sign-off read at -1.036 ns of setup against the first's -0.847.
ifeq ($(REVISION),B)
ECO_ROUNDS ?= 1
ECO_REROUTES ?= all
ECO_ANTENNA_ROUND_COUNTS ?= 2
ECO_SLEW_MARGINS ?= 0
ECO_CAP_MARGINS ?= 0
ECO_SETUP_MARGINS ?= 0
else
ECO_ROUNDS ?= 1
ECO_REROUTES ?= all changed
ECO_ANTENNA_ROUND_COUNTS ?= 0 2
ECO_SLEW_MARGINS ?= 0 0
ECO_CAP_MARGINS ?= 0 0
ECO_SETUP_MARGINS ?= 0 0.05
endif

$(ECO_DB) $(ECO_DEF) &: $(ROUTED_DB) $(ROUTED_SPEF) flow/eco.tcl flow/common.tcl flow/regions.tcl flow/antenna.tcl flow/port_clocks.tcl flow/hold.tcl flow/padding.tcl flow/clock_leaves.tcl flow/capture.tcl flow/useful_skew.tcl flow/eco_round.sh flow/reroute.tcl flow/window_nets.py
	@mkdir -p $(@D)
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
		parasitics=$(ROUTED_PARASITICS_DIR)/parasitics; \
		if [ $$round -gt 1 ]; then \
			previous=$$((round - 1)); \
			$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) -D layout=eco/round$$previous --only parasitics --out $(BUILD_DIR)/signoff_round$$previous; \
			parasitics=$(BUILD_DIR)/signoff_round$$previous/parasitics; \
			for corner in ss_100C_1v60 ff_n40C_1v95; do \
				test -s $$parasitics/$$corner.spef && test $$parasitics/$$corner.spef -nt $(BUILD_DIR)/eco/round$$previous.odb || { echo "no sign-off parasitics in $$parasitics"; exit 1; }; \
			done; \
		fi; \
		ECO_ROUND=$$round ECO_PARASITICS=$$parasitics \
		ECO_REROUTE=$$(echo $(ECO_REROUTES) | cut -d' ' -f$$round) \
		ECO_SLEW_MARGIN=$$(echo $(ECO_SLEW_MARGINS) | cut -d' ' -f$$round) \
		ECO_CAP_MARGIN=$$(echo $(ECO_CAP_MARGINS) | cut -d' ' -f$$round) \
		ECO_SETUP_MARGIN=$$(echo $(ECO_SETUP_MARGINS) | cut -d' ' -f$$round) \
		ECO_ANTENNA_ROUNDS=$$(echo $(ECO_ANTENNA_ROUND_COUNTS) | cut -d' ' -f$$round) \
		OPENROAD_RUN="$(OPENROAD_RUN)" flow/eco_round.sh || exit 1; \
	done
	cp $(BUILD_DIR)/eco/round$(ECO_ROUNDS).def $(ECO_DEF)
	cp $(BUILD_DIR)/eco/round$(ECO_ROUNDS).v $(BUILD_DIR)/eco/$(DESIGN).v
	cp $(BUILD_DIR)/eco/round$(ECO_ROUNDS)_power.v $(BUILD_DIR)/eco/$(DESIGN)_power.v
	cp $(BUILD_DIR)/eco/round$(ECO_ROUNDS).spef $(BUILD_DIR)/eco/$(DESIGN).spef
	cp $(BUILD_DIR)/eco/round$(ECO_ROUNDS).odb $(ECO_DB)

# Layout that the GDS, the hand-off views and sign-off are made from: eco (the default, the ECO's
# layout) or route (the routed database before the ECO); a stamp of the setting makes both again
# when it changes
# Revision B's release layout is its routed database: its one ECO round (run b06-eco1) read setup
# -3.273 ns against -2.157 ns before it, and its later rounds did not end (record "Runs a35 to a37 and
# b07 to b08")
LAYOUT_A ?= eco
LAYOUT_B ?= route
LAYOUT ?= $(if $(filter B,$(REVISION)),$(LAYOUT_B),$(LAYOUT_A))
LAYOUT_DB := $(if $(filter eco,$(LAYOUT)),$(ECO_DB),$(ROUTED_DB))
LAYOUT_DEF := $(if $(filter eco,$(LAYOUT)),$(ECO_DEF),$(ROUTED_DEF))
LAYOUT_STAMP := $(BUILD_DIR)/layout-$(LAYOUT).stamp

$(LAYOUT_STAMP):
	@mkdir -p $(@D)
	@rm -f $(BUILD_DIR)/layout-*.stamp
	@touch $@

# GDS, with the kit's cells and the SRAMs merged
GDS := $(BUILD_DIR)/gds/$(DESIGN).gds

gds: $(GDS)

$(GDS): $(LAYOUT_STAMP) $(LAYOUT_DEF) flow/gds.py $(VIEWS)
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/gds.py $(LAYOUT_DEF) $@

# Hand-off views of the layout: a copy of the GDS, the abstract, the netlists and the south pin order
# from one session, each corner's parasitics and timing model from a session of its own, and each
# mode's constraints, which are read against the slow corner's parasitics as sign-off reads them
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_STEM := $(HANDOFF_DIR)/$(DESIGN)
HANDOFF_LAYOUT := $(HANDOFF_STEM).lef $(HANDOFF_STEM).v $(HANDOFF_STEM)_power.v $(HANDOFF_STEM)_south_pins.csv
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_TIMING := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_STEM)__$(corner).spef $(HANDOFF_STEM)__$(corner).lib)
HANDOFF_MODES := $(HANDOFF_STEM)__func.sdc $(HANDOFF_STEM)__shift.sdc
HANDOFF_INPUTS := $(LAYOUT_STAMP) $(LAYOUT_DB) flow/views.tcl flow/common.tcl $(SDC_FILES) $(VIEWS)
VIEWS_RUN = VIEWS_DB=$(LAYOUT_DB) $(OPENROAD_RUN)

handoff: $(HANDOFF_STEM).gds $(HANDOFF_LAYOUT) $(HANDOFF_TIMING) $(HANDOFF_MODES)
	@ls -l $^

$(HANDOFF_STEM).gds: $(GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_LAYOUT) &: $(HANDOFF_INPUTS)
	@mkdir -p $(HANDOFF_DIR)
	VIEW_STEP=common $(VIEWS_RUN) -log $(HANDOFF_DIR)/common.log flow/views.tcl

$(HANDOFF_STEM)__ss_100C_1v60.spef $(HANDOFF_STEM)__ss_100C_1v60.lib &: $(HANDOFF_INPUTS)
	@mkdir -p $(HANDOFF_DIR)
	VIEW_STEP=slow $(VIEWS_RUN) -log $(HANDOFF_DIR)/slow.log flow/views.tcl

$(HANDOFF_STEM)__tt_025C_1v80.spef $(HANDOFF_STEM)__tt_025C_1v80.lib &: $(HANDOFF_INPUTS)
	@mkdir -p $(HANDOFF_DIR)
	VIEW_STEP=typical $(VIEWS_RUN) -log $(HANDOFF_DIR)/typical.log flow/views.tcl

$(HANDOFF_STEM)__ff_n40C_1v95.spef $(HANDOFF_STEM)__ff_n40C_1v95.lib &: $(HANDOFF_INPUTS)
	@mkdir -p $(HANDOFF_DIR)
	VIEW_STEP=fast $(VIEWS_RUN) -log $(HANDOFF_DIR)/fast.log flow/views.tcl

$(HANDOFF_STEM)__%.sdc: $(HANDOFF_STEM)__ss_100C_1v60.spef $(HANDOFF_INPUTS)
	VIEW_STEP=$* $(VIEWS_RUN) -log $(HANDOFF_DIR)/$*.log flow/views.tcl

# Each timing model must load in OpenSTA and name every signal pin of the abstract
STA ?= sta

check-handoff: $(HANDOFF_STEM).lef $(HANDOFF_TIMING)
	CHECK_LEF=$(HANDOFF_STEM).lef CHECK_CELL=$(DESIGN) CHECK_LIBS="$(filter %.lib,$(HANDOFF_TIMING))" \
		$(STA) -no_init -exit scripts/check_liberty.tcl

# Pin tables of the integration notes, from DEFs of both revisions' floorplans and power grids
PIN_DIR := build/pins
PIN_DEFS := $(PIN_DIR)/rev_a_floorplan.def $(PIN_DIR)/rev_b_floorplan.def $(PIN_DIR)/rev_a_pdn.def $(PIN_DIR)/rev_b_pdn.def

$(PIN_DIR)/%_floorplan.def: build/%/floorplan/floorplan.odb scripts/write_def.tcl
	@mkdir -p $(@D)
	DEF_DB=$< DEF_OUT=$@ $(OPENROAD_RUN) scripts/write_def.tcl

$(PIN_DIR)/%_pdn.def: build/%/pdn/pdn.odb scripts/write_def.tcl
	@mkdir -p $(@D)
	DEF_DB=$< DEF_OUT=$@ $(OPENROAD_RUN) scripts/write_def.tcl

pin-defs:
	$(MAKE) pdn REVISION=A
	$(MAKE) pdn REVISION=B
	$(MAKE) $(PIN_DEFS)
	$(PYTHON_EXE) scripts/compare_pins.py $(PIN_DIR)/rev_a_floorplan.def $(PIN_DIR)/rev_b_floorplan.def

pin-tables: pin-defs
	$(PYTHON_EXE) scripts/pin_tables.py $(PIN_DEFS) doc/integration.rst

check-pin-tables: pin-defs
	$(PYTHON_EXE) scripts/pin_tables.py --check $(PIN_DEFS) doc/integration.rst

.PHONY: cts route-global route eco gds handoff check-handoff pin-defs pin-tables check-pin-tables

# Own checks beside the sign-off command: scan shift, unknowns after reset, utilization, pins and clock trees
SCAN_DB ?= $(ROUTED_DB)
TARGETS_DB ?= $(ROUTED_DB)

.PHONY: scan-sim xcheck check-targets check-detours

scan-sim: $(SCAN_DB)
	scripts/scan_shift.sh $(SCAN_DB)

xcheck: $(NETLIST)
	scripts/xcheck.sh $(NETLIST)

check-targets: $(TARGETS_DB) $(VIEWS)
	CHECK_DB=$(TARGETS_DB) timeout 900 $(OPENROAD_RUN) scripts/check_targets.tcl

# Every cell whose npc stands under 0.27 um inside an edge has placement padding there in every
# stage that legalizes (the kit's npc.2)
NPC_SCRIPTS := flow/place.tcl flow/cts.tcl flow/route.tcl flow/finish.tcl flow/eco.tcl
check-npc: $(NETLIST)
	$(PYTHON_EXE) scripts/check_npc_edges.py $(NETLIST) $(NPC_SCRIPTS)

.PHONY: check-npc

# No net between two buffers may have its pins on opposite sides of a macro
check-detours: $(TARGETS_DB)
	CHECK_DB=$(TARGETS_DB) timeout 900 $(OPENROAD_RUN) scripts/check_detours.tcl

# Outline figures at RTL freeze from the routed cell area: 42% at 1.6 to 1, and revision B's strip
outline: $(LAYOUT_DB)
	CHECK_DB=$(LAYOUT_DB) timeout 900 $(OPENROAD_RUN) scripts/outline.tcl

.PHONY: outline

# Whole sign-off of the layout and its GDS, then the own checks; fails when either fails
SIGNOFF_OUT ?= $(BUILD_DIR)/signoff
SIGNOFF_CORES ?= 8
SIGNOFF_ARGS ?=
SIGNOFF_LAYOUT := $(if $(filter eco,$(LAYOUT)),eco/eco,route/routed)

.PHONY: signoff signoff-revision compare-pins

# One revision (REVISION=A or B): its sign-off run, then its own checks
signoff-revision: $(GDS) $(LAYOUT_DB)
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) -D layout=$(SIGNOFF_LAYOUT) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) scan-sim xcheck check-targets check-detours check-npc SCAN_DB=$(LAYOUT_DB) TARGETS_DB=$(LAYOUT_DB) || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: the sign-off run or an own check of revision $(REVISION) failed"; fi; \
	exit $$status

# South, west and east pins of both revisions' layouts: name, layer and rectangle must be equal
# (each revision's own layout, LAYOUT_A and LAYOUT_B, unless LAYOUT is given for both)
layout_of = $(if $(filter command line,$(origin LAYOUT)),$(LAYOUT),$(LAYOUT_$(1)))
LAYOUT_DEF_A := build/rev_a/$(if $(filter eco,$(call layout_of,A)),eco,route)/$(DESIGN).def
LAYOUT_DEF_B := build/rev_b/$(if $(filter eco,$(call layout_of,B)),eco,route)/$(DESIGN).def

compare-pins:
	$(MAKE) $(LAYOUT_DEF_A) REVISION=A
	$(MAKE) $(LAYOUT_DEF_B) REVISION=B
	$(PYTHON_EXE) scripts/compare_pins.py $(LAYOUT_DEF_A) $(LAYOUT_DEF_B)

# Both revisions, each from its own folder, then the pin comparison; fails when any part fails
signoff:
	@status=0; \
	$(MAKE) signoff-revision REVISION=A || status=1; \
	$(MAKE) signoff-revision REVISION=B || status=1; \
	$(MAKE) compare-pins || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: a revision's sign-off, an own check or the pin comparison failed"; fi; \
	exit $$status

# Proof that survivor 93 of the mutant check changes no output, against copies of the filter and
# volume unit made from the RTL; FORMAL_TASKS=moved or unheld runs a bad input, which must fail
SBY ?= sby
FORMAL_DIR := build/formal
FORMAL_TASKS ?= proof
FORMAL_COPIES := $(FORMAL_DIR)/ame_filter_volume_inverted.sv $(FORMAL_DIR)/ame_filter_volume_moved.sv

.PHONY: formal

$(FORMAL_DIR)/ame_filter_volume_%.sv: rtl/ame_filter_volume.sv formal/mutant_copy.py
	$(PYTHON_EXE) formal/mutant_copy.py $* $@

formal: $(FORMAL_COPIES) formal/mutant_ramp_target.sby formal/mutant_ramp_target.sv
	$(SBY) -f --prefix $(FORMAL_DIR)/mutant_ramp_target formal/mutant_ramp_target.sby $(FORMAL_TASKS)
