# ============================================================================
# Makefile -- Brolga-PLE implementation flow
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

THREADS     ?= 8
BUILD       ?= build/flow
CONFIG      := flow/config.tcl
DESIGN_JSON := design.json

# RTL and flow SDC come from design.json.
json_list = $(shell python3 -c 'import json,sys; d=json.load(open("$(DESIGN_JSON)")); v=d$(1); print(" ".join(v or []))' 2>/dev/null)
RTL_FILES   ?= $(or $(call json_list,["files"]),$(wildcard rtl/*.sv))
SDC_FILES   ?= $(call json_list,["flow"]["sdc"])

YOSYS       ?= yosys
OPENROAD    ?= openroad

export FLOW_CONFIG  := $(abspath $(CONFIG))
export FLOW_COMMON  := $(abspath flow/common.tcl)
export FLOW_SCAN    := $(abspath flow/scan_stitch.tcl)
export FLOW_BUILD   := $(abspath $(BUILD))
export FLOW_RTL     := $(RTL_FILES)
export FLOW_SDC     := $(SDC_FILES)
export THREADS
export TMPDIR       := /tmp

LOGS    := $(BUILD)/logs
REPORTS := $(BUILD)/reports

OPENROAD_RUN = $(OPENROAD) -no_init -exit -threads $(THREADS)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage runs again only when the hash of its inputs changes: the files it
# reads, its own section of the settings and the tool version. Each stamp is
# rewritten only then, and the stage's result depends on the stamp.
config_sections = awk -v want='$(1)' 'BEGIN { n = split(want, w, "|"); for (i = 1; i <= n; i++) keep[w[i]] = 1 } \
    /^\# -+$$/ { rule = 1; next } rule && /^\# / { section = substr($$0, 3); rule = 0; next } \
    { rule = 0 } section in keep' $(CONFIG)

define stamp
	@mkdir -p $(dir $@) $(LOGS) $(REPORTS)
	@{ sha256sum $(2); $(call config_sections,$(1)); echo "threads $(THREADS)"; $(3); } \
	    | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

YOSYS_VERSION    = $(YOSYS) -V
OPENROAD_VERSION = $(OPENROAD) -version 2>/dev/null | head -1

# The SDC sources the Tcl files beside it.
SDC_DEPS      = $(SDC_FILES) $(sort $(wildcard $(addsuffix *.tcl,$(dir $(SDC_FILES)))))
SYNTH_INPUTS  = $(RTL_FILES) flow/synth.tcl
FLOOR_INPUTS  = $(BUILD)/1_synth.v $(SDC_DEPS) flow/common.tcl flow/floorplan.tcl
PDN_INPUTS    = $(BUILD)/2_floorplan.odb flow/common.tcl flow/pdn.tcl
PLACE_INPUTS  = $(BUILD)/3_pdn.odb $(SDC_DEPS) flow/common.tcl flow/repair.tcl flow/place.tcl flow/scan_stitch.tcl
CTS_INPUTS    = $(BUILD)/4_place.odb $(SDC_DEPS) flow/common.tcl flow/cts.tcl
GROUTE_INPUTS = $(BUILD)/5_cts.odb $(SDC_DEPS) flow/common.tcl flow/repair.tcl flow/groute.tcl
ROUTE_INPUTS  = $(BUILD)/6_groute.odb $(BUILD)/6_groute.guide $(SDC_DEPS) flow/common.tcl flow/route.tcl
ECO_INPUTS    = $(BUILD)/7_route.odb $(BUILD)/7_route.spef $(SDC_DEPS) flow/common.tcl flow/repair.tcl flow/eco.tcl flow/clock_eco.tcl
ANTENNA_INPUTS = $(BUILD)/8_eco.odb flow/common.tcl flow/antenna.tcl
FIX_INPUTS    = $(BUILD)/8_antenna.odb $(BUILD)/8_antenna.spef $(SDC_DEPS) flow/common.tcl flow/repair.tcl flow/eco.tcl flow/clock_eco.tcl
FIX_ANTENNA_INPUTS = $(BUILD)/8_fix.odb flow/common.tcl flow/antenna.tcl
FINAL_INPUTS  = $(BUILD)/8_fix_antenna.odb $(SDC_DEPS) flow/common.tcl flow/final.tcl
IMAGE_INPUTS  = $(BUILD)/4_place.odb flow/common.tcl flow/image.tcl

.PHONY: FORCE
FORCE:

.DELETE_ON_ERROR:

# The config file itself is hashed per section, not as a whole.
$(BUILD)/1_synth.sha256: FORCE
	$(call stamp,Common|Synthesis,$(filter-out $(CONFIG),$(SYNTH_INPUTS)),$(YOSYS_VERSION))
$(BUILD)/2_floorplan.sha256: $(BUILD)/1_synth.v FORCE
	$(call stamp,Common|Scan|Floorplan,$(FLOOR_INPUTS),$(OPENROAD_VERSION))
$(BUILD)/3_pdn.sha256: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,Common|Floorplan|Power grid,$(PDN_INPUTS),$(OPENROAD_VERSION))
$(BUILD)/4_place.sha256: $(BUILD)/3_pdn.odb FORCE
	$(call stamp,Common|Scan|Floorplan|Placement,$(PLACE_INPUTS),$(OPENROAD_VERSION))
$(BUILD)/5_cts.sha256: $(BUILD)/4_place.odb FORCE
	$(call stamp,Common|Placement|Clock tree,$(CTS_INPUTS),$(OPENROAD_VERSION))
$(BUILD)/6_groute.sha256: $(BUILD)/5_cts.odb FORCE
	$(call stamp,Common|Placement|Clock tree|Global route,$(GROUTE_INPUTS),$(OPENROAD_VERSION))
$(BUILD)/7_route.sha256: $(BUILD)/6_groute.odb FORCE
	$(call stamp,Common|Clock tree|Global route|Detailed route,$(ROUTE_INPUTS),$(OPENROAD_VERSION))
$(BUILD)/8_eco.sha256: $(BUILD)/7_route.odb FORCE
	$(call stamp,Common|Placement|Clock tree|Global route|Detailed route|Routed repair,$(ECO_INPUTS),$(OPENROAD_VERSION))
$(BUILD)/8_antenna.sha256: $(BUILD)/8_eco.odb FORCE
	$(call stamp,Common|Placement|Global route|Detailed route|Routed antennas,$(ANTENNA_INPUTS),$(OPENROAD_VERSION))
$(BUILD)/8_fix.sha256: $(BUILD)/8_antenna.odb $(BUILD)/8_antenna.spef FORCE
	$(call stamp,Common|Placement|Global route|Detailed route|Routed repair,$(FIX_INPUTS),$(OPENROAD_VERSION))
$(BUILD)/8_fix_antenna.sha256: $(BUILD)/8_fix.odb FORCE
	$(call stamp,Common|Placement|Global route|Detailed route|Routed antennas,$(FIX_ANTENNA_INPUTS),$(OPENROAD_VERSION))
$(BUILD)/9_final.sha256: $(BUILD)/8_fix_antenna.odb FORCE
	$(call stamp,Common|Detailed route,$(FINAL_INPUTS),$(OPENROAD_VERSION))
$(BUILD)/place_image.sha256: $(BUILD)/4_place.odb FORCE
	$(call stamp,Common,$(IMAGE_INPUTS),$(OPENROAD_VERSION))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(BUILD)/1_synth.v: $(BUILD)/1_synth.sha256
	@echo "synth: $(words $(RTL_FILES)) RTL files"
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files"; exit 1; }
	$(YOSYS) -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	@cat $(REPORTS)/synth_cells.txt

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.sha256
	@test -n "$(SDC_FILES)" || { echo "floorplan: no SDC files"; exit 1; }
	$(OPENROAD_RUN) flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 || { tail -20 $(LOGS)/2_floorplan.log; exit 1; }
	@grep -a -E "^(scan|floorplan|region|rows):" $(LOGS)/2_floorplan.log

$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.sha256
	$(OPENROAD_RUN) flow/pdn.tcl > $(LOGS)/3_pdn.log 2>&1 || { tail -20 $(LOGS)/3_pdn.log; exit 1; }
	@grep -a -E "PSM-0040|^pdn:" $(LOGS)/3_pdn.log

$(BUILD)/4_place.odb: $(BUILD)/4_place.sha256
	$(OPENROAD_RUN) flow/place.tcl > $(LOGS)/4_place.log 2>&1 || { tail -20 $(LOGS)/4_place.log; exit 1; }
	@grep -a -E "^(region|spares|check_setup|electrical|tns|wns|worst slack|Design area)" $(LOGS)/4_place.log

$(BUILD)/5_cts.odb: $(BUILD)/5_cts.sha256
	$(OPENROAD_RUN) flow/cts.tcl > $(LOGS)/5_cts.log 2>&1 || { tail -20 $(LOGS)/5_cts.log; exit 1; }
	@grep -a -E "^(cts|region|tns|wns|worst slack)" $(LOGS)/5_cts.log

# The guides are written with the database.
$(BUILD)/6_groute.guide: $(BUILD)/6_groute.odb
	@test -f $@
$(BUILD)/6_groute.odb: $(BUILD)/6_groute.sha256
	GROUTE_PART=repair $(OPENROAD_RUN) flow/groute.tcl > $(LOGS)/6_groute_repair.log 2>&1 \
	    || { tail -20 $(LOGS)/6_groute_repair.log; exit 1; }
	@grep -a -E "^(groute|region|worst slack)" $(LOGS)/6_groute_repair.log
	GROUTE_PART=antenna $(OPENROAD_RUN) flow/groute.tcl > $(LOGS)/6_groute.log 2>&1 || { tail -20 $(LOGS)/6_groute.log; exit 1; }
	@grep -a -E "^(groute|region|antenna|electrical|check_setup|tns|wns|worst slack|Design area)" $(LOGS)/6_groute.log

$(BUILD)/7_route.odb: $(BUILD)/7_route.sha256
	$(OPENROAD_RUN) flow/route.tcl > $(LOGS)/7_route.log 2>&1 || { tail -20 $(LOGS)/7_route.log; exit 1; }
	@grep -a -E "^(fill|droute|antenna|region|check_setup|tns|wns|worst slack)" $(LOGS)/7_route.log

$(BUILD)/7_route.spef: $(BUILD)/7_route.odb
	@test -f $@
$(BUILD)/8_eco.odb: $(BUILD)/8_eco.sha256
	$(OPENROAD_RUN) flow/eco.tcl > $(LOGS)/8_eco.log 2>&1 || { tail -20 $(LOGS)/8_eco.log; exit 1; }
	@grep -a -E "^(eco|droute|antenna|region|check_setup|tns|wns)" $(LOGS)/8_eco.log
# Diode rounds, one openroad session each, while antenna.tcl asks for more
define antenna_rounds
	@rm -f $(BUILD)/$(2).odb $(BUILD)/$(2).next $(LOGS)/$(2)_[0-9]*.log
	@round=1; while :; do \
	    log=$(LOGS)/$(2)_$$round.log; \
	    echo "antenna: round $$round, $$log"; \
	    ANTENNA_ROUND=$$round ANTENNA_SOURCE=$(1) ANTENNA_STAGE=$(2) $(OPENROAD_RUN) flow/antenna.tcl > $$log 2>&1 \
	        || { tail -20 $$log; exit 1; }; \
	    grep -a -E "^(antenna|droute|region)" $$log; \
	    [ "$$(cat $(BUILD)/$(2).next)" = 1 ] || break; \
	    round=$$((round + 1)); \
	done
endef
$(BUILD)/8_antenna.odb: $(BUILD)/8_antenna.sha256
	$(call antenna_rounds,8_eco,8_antenna)
$(BUILD)/8_fix_antenna.odb: $(BUILD)/8_fix_antenna.sha256
	$(call antenna_rounds,8_fix,8_fix_antenna)

# The last repair reads the diode rounds' database extracted in a session of
# its own, since extraction drops the router's patches from the database in
# memory.
$(BUILD)/8_antenna.spef: $(BUILD)/8_antenna.odb flow/common.tcl flow/extract.tcl
	EXTRACT_STAGE=8_antenna $(OPENROAD_RUN) flow/extract.tcl > $(LOGS)/8_antenna_extract.log 2>&1 \
	    || { tail -20 $(LOGS)/8_antenna_extract.log; exit 1; }
$(BUILD)/8_fix.odb: $(BUILD)/8_fix.sha256
	ECO_SOURCE=8_antenna ECO_STAGE=8_fix $(OPENROAD_RUN) flow/eco.tcl > $(LOGS)/8_fix.log 2>&1 \
	    || { tail -20 $(LOGS)/8_fix.log; exit 1; }
	@grep -a -E "^(eco|droute|antenna|region|check_setup|tns|wns)" $(LOGS)/8_fix.log

# final.tcl writes these beside the database. A recipe of their own makes make
# look at them again once the database is rebuilt, so that the GDS follows.
$(BUILD)/9_final.def $(BUILD)/9_final.v $(BUILD)/9_final.spef $(BUILD)/9_final.slow.spef $(BUILD)/9_final.fast.spef: $(BUILD)/9_final.odb
	@test -f $@
$(BUILD)/9_final.odb: $(BUILD)/9_final.sha256
	$(OPENROAD_RUN) flow/final.tcl > $(LOGS)/9_final.log 2>&1 || { tail -20 $(LOGS)/9_final.log; exit 1; }
	@grep -a -E "^(region|electrical|check_setup|tns|wns|worst slack|Design area)" $(LOGS)/9_final.log

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# KLayout finds the LEF files relative to the DEF's folder, so the technology
# file is generated for the build folder.
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS       = 512x64 512x16 256x64 512x32
MACRO_LEFS   = $(foreach m,$(MACROS),$(SRAM_DIR)/lef/RM_IHPSG13_1P_$(m)_c2_bm_bist.lef)
MACRO_GDS    = $(foreach m,$(MACROS),$(SRAM_DIR)/gds/RM_IHPSG13_1P_$(m)_c2_bm_bist.gds)

$(BUILD)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(MACRO_LEFS) \
	    --reference-dir $(abspath $(BUILD)) --map-files $(PLATFORM_DIR)/sg13g2.map

# The SRAM GDS leaves its bit-cell kit cells empty by design.
GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(BUILD)/9_final.gds: $(BUILD)/9_final.def $(BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=brolga_ple -rd in_def=$(abspath $(BUILD))/9_final.def \
	    -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(MACRO_GDS)" -rd seal_file="" \
	    -rd out_file=$(abspath $(BUILD))/9_final.tmp.gds -rd tech_file=$(abspath $(BUILD))/klayout.lyt \
	    -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	    -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/9_gds.log 2>&1 || { tail -20 $(LOGS)/9_gds.log; exit 1; }
	@if grep -E "\[ERROR\]" $(LOGS)/9_gds.log; then exit 1; fi
	mv -f $(BUILD)/9_final.tmp.gds $@

$(BUILD)/place.png: $(BUILD)/place_image.sha256
	IMAGE_STAGE=4_place IMAGE_NAME=place.png QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/image.tcl > $(LOGS)/place_image.log 2>&1 \
	    || { tail -20 $(LOGS)/place_image.log; exit 1; }

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: help synth floorplan pdn place cts groute route eco antenna fix final gds image final-image check-floorplan check-floorplan-bad check-floorplan-spares-bad ci-flow clean-flow

help:
	@echo "Implementation flow (BUILD=$(BUILD), THREADS=$(THREADS))"
	@echo "  synth                Yosys synthesis to $(BUILD)/1_synth.v"
	@echo "  floorplan            scan flops, outline, macros, region, supplies: 2_floorplan.odb"
	@echo "  pdn                  power grid and its checks: 3_pdn.odb"
	@echo "  place                pins, placement, scan chains: 4_place.odb and 4_place.def"
	@echo "  cts                  clock trees, insertion delay, macro taps: 5_cts.odb"
	@echo "  groute               repair with the tree, global route, antennas: 6_groute.odb"
	@echo "  route                decap and filler cells, detailed route: 7_route.odb"
	@echo "  eco                  timing and antenna repair on the routed database: 8_eco.odb"
	@echo "  antenna              diode rounds on the routed database: 8_antenna.odb"
	@echo "  fix                  last timing and fanout repair after the diode rounds, and diode rounds again: 8_fix_antenna.odb"
	@echo "  final                final database, netlist, DEF and SPEF: 9_final.odb"
	@echo "  gds                  GDS streamed from the final DEF: 9_final.gds"
	@echo "  image                picture of the placed design: place.png"
	@echo "  final-image          picture of the final design: final.png"
	@echo "  check-floorplan      floorplan and scan targets on 4_place.odb"
	@echo "  check-floorplan-bad  the check on a database with a macro in R180 must fail"
	@echo "  check-floorplan-spares-bad  the check without the west column's spares must fail"
	@echo "  ci-flow              synth through placement and the floorplan checks, timed"
	@echo "  clean-flow           remove $(BUILD)"
	@echo "  function             signoff --only lock,design,bench,mutants,coverage"
	@echo "  early                signoff --early on the placed database"
	@echo "  ci                   function, ci-flow and early (the test command)"
	@echo "  signoff              every result to GDS and views, signoff run and the project checks"
	@echo "  project-checks       the project's own checks on the final database"
	@echo "  decap-report         decap count, area and capacitance per supply (DECAP_DB)"
	@echo "  cell-accounting      every instance of the final database by function, against synthesis"
	@echo "  cell-accounting-bad  the accounting of a database with an unlisted instance must fail"

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb
cts: $(BUILD)/5_cts.odb
groute: $(BUILD)/6_groute.odb
route: $(BUILD)/7_route.odb
eco: $(BUILD)/8_eco.odb
antenna: $(BUILD)/8_antenna.odb
fix: $(BUILD)/8_fix_antenna.odb
final: $(BUILD)/9_final.odb
gds: $(BUILD)/9_final.gds
image: $(BUILD)/place.png
final-image: $(BUILD)/final.png

$(BUILD)/final.png: $(BUILD)/9_final.odb flow/image.tcl
	IMAGE_STAGE=9_final IMAGE_NAME=final.png QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/image.tcl \
	    > $(LOGS)/final_image.log 2>&1 || { tail -20 $(LOGS)/final_image.log; exit 1; }

check-floorplan: $(BUILD)/4_place.odb
	CHECK_DB=$(BUILD)/4_place.odb $(OPENROAD_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# The check must fail on a placed database with one macro turned to R180.
check-floorplan-bad: $(BUILD)/4_place.odb
	@mkdir -p $(BUILD)/tests
	CASE_IN=$(BUILD)/4_place.odb CASE_OUT=$(BUILD)/tests/rotated.odb $(OPENROAD_RUN) tests/cases/rotate_macro.tcl \
	    > $(LOGS)/rotate_macro.log 2>&1 || { tail -20 $(LOGS)/rotate_macro.log; exit 1; }
	@if CHECK_DB=$(BUILD)/tests/rotated.odb $(OPENROAD_RUN) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_bad.log 2>&1; then \
	    echo "check-floorplan-bad: the check passed a rotated macro"; exit 1; \
	else \
	    grep "^FAIL macros" $(LOGS)/check_floorplan_bad.log || { echo "check-floorplan-bad: no macro failure"; exit 1; }; \
	    echo "check-floorplan-bad: failed as it must"; \
	fi

# The check must fail on a placed database without the west column's spare
# groups and with one switched spare unfixed and moved below the region.
check-floorplan-spares-bad: $(BUILD)/4_place.odb
	@mkdir -p $(BUILD)/tests
	CASE_IN=$(BUILD)/4_place.odb CASE_OUT=$(BUILD)/tests/spares_moved.odb $(OPENROAD_RUN) tests/cases/spares_moved.tcl \
	    > $(LOGS)/spares_moved.log 2>&1 || { tail -20 $(LOGS)/spares_moved.log; exit 1; }
	@if CHECK_DB=$(BUILD)/tests/spares_moved.odb $(OPENROAD_RUN) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_spares_bad.log 2>&1; then \
	    echo "check-floorplan-spares-bad: the check passed with spares removed and moved"; exit 1; \
	else \
	    grep "^FAIL spares" $(LOGS)/check_floorplan_spares_bad.log; \
	    for text in "no spare group in the west part" "is PLACED, not FIRM" "from the nearest spare group"; do \
	        grep -q "^FAIL spares: .*$$text" $(LOGS)/check_floorplan_spares_bad.log \
	            || { echo "check-floorplan-spares-bad: no failure '$$text'"; exit 1; }; \
	    done; \
	    echo "check-floorplan-spares-bad: failed as it must"; \
	fi

ci-flow:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory check-floorplan check-floorplan-bad check-floorplan-spares-bad && status=0 || status=$$?; \
	echo "ci-flow: $$(( $$(date +%s) - start )) s at THREADS=$(THREADS), exit $$status"; \
	exit $$status

clean-flow:
	rm -rf $(BUILD)

# ----------------------------------------------------------------------------
# Project checks: four-state reset and clock window
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Four-state reset simulation and clock window
# ----------------------------------------------------------------------------

.PHONY: reset-four-state reset-four-state-bad clock-window clock-window-bad

reset-four-state:
	scripts/reset_four_state.sh

# With rst_n unknown through its pulse the clk domain is never reset, so the
# simulation must report an unknown control output.
reset-four-state-bad:
	@mkdir -p build/reset_four_state
	@if scripts/reset_four_state.sh tests/cases/reset_four_state_rst_unknown.sv \
	        > build/reset_four_state/bad.log 2>&1; then \
	    echo "reset-four-state-bad: the check passed with rst_n unknown"; exit 1; \
	else \
	    grep "^reset_four_state: FAIL .*unknown control output" build/reset_four_state/bad.log \
	        || { tail -5 build/reset_four_state/bad.log; echo "reset-four-state-bad: no unknown-output failure"; exit 1; }; \
	    echo "reset-four-state-bad: failed as it must"; \
	fi

CLOCK_DB   ?= $(BUILD)/5_cts.odb
CLOCK_SPEF ?=
CLOCK_LOGS := build/clock_window
CLOCK_RUN   = THREADS=4 $(OPENROAD) -no_init -exit -threads 4 scripts/check_clock_window.tcl

clock-window: $(CLOCK_DB)
	@mkdir -p $(CLOCK_LOGS)
	CHECK_DB=$(CLOCK_DB) CHECK_SPEF="$(CLOCK_SPEF)" $(CLOCK_RUN) 2>&1 | tee $(CLOCK_LOGS)/clock_window.log
	@grep -q "^clock_window: PASS$$" $(CLOCK_LOGS)/clock_window.log

# The placed database has no clock tree, so every clock window check fails.
clock-window-bad: $(BUILD)/4_place.odb
	@mkdir -p $(CLOCK_LOGS)
	@if CHECK_DB=$(BUILD)/4_place.odb $(CLOCK_RUN) > $(CLOCK_LOGS)/clock_window_bad.log 2>&1; then \
	    echo "clock-window-bad: the check passed a database without a clock tree"; exit 1; \
	else \
	    grep "^clock_window: FAIL insertion window" $(CLOCK_LOGS)/clock_window_bad.log \
	        || { tail -5 $(CLOCK_LOGS)/clock_window_bad.log; echo "clock-window-bad: no window failure"; exit 1; }; \
	    echo "clock-window-bad: failed as it must"; \
	fi

# ----------------------------------------------------------------------------
# Crossings with bit skew
# ----------------------------------------------------------------------------

.PHONY: crossing-skew crossing-skew-bad crossing-skew-early-bad

crossing-skew:
	scripts/crossing_skew.sh

# With the held flood-list command cleared by presetn at once, a write that
# meets presetn must reach the macro with part of its command cleared.
crossing-skew-bad:
	@mkdir -p build/crossing_skew
	@if scripts/crossing_skew.sh tests/cases/flood_command_preset_clear.sed flood \
	        > build/crossing_skew/bad.log 2>&1; then \
	    echo "crossing-skew-bad: the check passed a held command that presetn clears"; exit 1; \
	else \
	    grep "^crossing_skew: FAIL .*the flood-list macro wrote [0-9a-f]* to entry 1f0" build/crossing_skew/bad.log \
	        || { tail -5 build/crossing_skew/bad.log; echo "crossing-skew-bad: no write to another entry"; exit 1; }; \
	    echo "crossing-skew-bad: failed as it must"; \
	fi

# With the held commands cleared at the first pclk edge of presetn, the
# clear can meet the clk edge that loads a write into the macro's port
# registers.
crossing-skew-early-bad:
	@mkdir -p build/crossing_skew
	@if scripts/crossing_skew.sh tests/cases/held_command_clear_early.sed flood \
	        > build/crossing_skew/early_bad.log 2>&1; then \
	    echo "crossing-skew-early-bad: the check passed a held command cleared at the first pclk edge"; exit 1; \
	else \
	    grep "^crossing_skew: FAIL .*the flood-list macro wrote [0-9a-f]* to entry" build/crossing_skew/early_bad.log \
	        || { tail -5 build/crossing_skew/early_bad.log; echo "crossing-skew-early-bad: no write to another entry"; exit 1; }; \
	    echo "crossing-skew-early-bad: failed as it must"; \
	fi

# ----------------------------------------------------------------------------
# Project checks: supply taps as sign-off sources
# ----------------------------------------------------------------------------

SOURCES_DB  ?= $(BUILD)/9_final.odb
SOURCES_DIR := build/power_sources
SOURCES_RUN  = SOURCES_DB=$(SOURCES_DB) $(OPENROAD) -no_init -exit scripts/power_sources.tcl

.PHONY: power-sources power-sources-print power-sources-bad

# The [power] sources of the sign-off configuration are the tap pins that
# flow/pdn.tcl draws; power-sources-print writes them for that file.
power-sources: $(SOURCES_DB)
	@mkdir -p $(SOURCES_DIR)
	SOURCES_TOML=$(SIGNOFF_CONFIG) $(SOURCES_RUN) > $(SOURCES_DIR)/check.log 2>&1; status=$$?; \
	grep -A40 "^power_sources:" $(SOURCES_DIR)/check.log; exit $$status
power-sources-print: $(SOURCES_DB)
	@$(SOURCES_RUN) 2>&1 | grep -E '^(sources\.|    \[|\])'

# One tap moved by 10 nm must fail.
power-sources-bad: $(SOURCES_DB)
	@mkdir -p $(SOURCES_DIR)
	@awk '!done && /^    \["TopMetal1", [0-9.]+, / { sub(/, [0-9.]+, /, sprintf(", %.2f, ", $$2 + 0.01)); done = 1 } 1' \
	    $(SIGNOFF_CONFIG) > $(SOURCES_DIR)/moved_tap.toml
	@if SOURCES_TOML=$(SOURCES_DIR)/moved_tap.toml $(SOURCES_RUN) > $(SOURCES_DIR)/bad.log 2>&1; then \
	    echo "power-sources-bad: the check passed a moved tap"; exit 1; \
	else \
	    grep "^power_sources: FAIL, the" $(SOURCES_DIR)/bad.log \
	        || { tail -5 $(SOURCES_DIR)/bad.log; echo "power-sources-bad: no mismatch failure"; exit 1; }; \
	    echo "power-sources-bad: failed as it must"; \
	fi

# ----------------------------------------------------------------------------
# Instance accounting
# ----------------------------------------------------------------------------

ACCOUNT_STAGES ?= 2_floorplan 4_place 5_cts 6_groute 7_route 8_eco 8_antenna 8_fix 8_fix_antenna 9_final
ACCOUNT_DIR    ?= build/cell_accounting
ACCOUNT_RUN     = ACCOUNT_BUILD=$(BUILD) ACCOUNT_STAGES="$(ACCOUNT_STAGES)" \
                  $(OPENROAD) -no_init -exit scripts/cell_accounting.tcl

.PHONY: cell-accounting cell-accounting-bad

# No stage databases as prerequisites: the accounting reads a build as it
# is, and make would otherwise rebuild, or stamp, another run's folder.
cell-accounting:
	@mkdir -p $(ACCOUNT_DIR)
	@rm -f $(ACCOUNT_DIR)/cell_accounting.txt $(ACCOUNT_DIR)/instances.tsv
	ACCOUNT_REPORT=$(ACCOUNT_DIR)/cell_accounting.txt ACCOUNT_LIST=$(ACCOUNT_DIR)/instances.tsv \
	    $(ACCOUNT_RUN) > $(ACCOUNT_DIR)/cell_accounting.log 2>&1; status=$$?; \
	grep -E "^cell_accounting: (unclassified|ambiguous|FAIL|PASS)" $(ACCOUNT_DIR)/cell_accounting.log; \
	test -f $(ACCOUNT_DIR)/cell_accounting.txt && awk 'NR > 2 && /^Final/ { exit } NR > 2' $(ACCOUNT_DIR)/cell_accounting.txt; \
	exit $$status

# An inverter added to a copy of the final database, which no stage made
cell-accounting-bad:
	@mkdir -p $(ACCOUNT_DIR)/bad
	CASE_IN=$(BUILD)/$(lastword $(ACCOUNT_STAGES)).odb CASE_OUT=$(ACCOUNT_DIR)/bad/unlisted.odb \
	    $(OPENROAD) -no_init -exit tests/cases/unlisted_instance.tcl > $(ACCOUNT_DIR)/bad/case.log 2>&1 \
	    || { tail -5 $(ACCOUNT_DIR)/bad/case.log; exit 1; }
	@if ACCOUNT_FINAL=$(ACCOUNT_DIR)/bad/unlisted.odb $(ACCOUNT_RUN) > $(ACCOUNT_DIR)/bad/cell_accounting.log 2>&1; then \
	    echo "cell-accounting-bad: the accounting passed an unlisted instance"; exit 1; \
	else \
	    grep -E "^cell_accounting: FAIL unclassified: 1 of [0-9]+ instances .*u_pbb.unlisted_inverter" $(ACCOUNT_DIR)/bad/cell_accounting.log \
	        || { tail -5 $(ACCOUNT_DIR)/bad/cell_accounting.log; echo "cell-accounting-bad: not the unlisted instance alone"; exit 1; }; \
	    echo "cell-accounting-bad: failed as it must"; \
	fi

# ----------------------------------------------------------------------------
# Project checks: netlist simulations
# ----------------------------------------------------------------------------

NETLIST ?= $(BUILD)/9_final.v
ODB     ?= $(BUILD)/9_final.odb
SIM_ENV  = NETLIST=$(NETLIST) ODB=$(ODB) OPENROAD=$(OPENROAD)

.PHONY: scan-shift scan-shift-bad power-sequence power-sequence-bad bist-gate bist-gate-bad

scan-shift: $(NETLIST) $(ODB)
	$(SIM_ENV) SIM_DIR=build/netlist_sims/scan_shift scripts/netlist_sim.sh scan_shift
scan-shift-bad: $(NETLIST) $(ODB)
	$(SIM_ENV) SIM_DIR=build/netlist_sims/scan_shift_bad scripts/netlist_sim_bad.sh scan_shift
power-sequence: $(NETLIST) $(ODB)
	$(SIM_ENV) SIM_DIR=$(or $(SIM_DIR),build/netlist_sims/power_sequence) scripts/netlist_sim.sh power_sequence
power-sequence-bad: $(NETLIST) $(ODB)
	$(SIM_ENV) SIM_DIR=$(or $(SIM_DIR),build/netlist_sims/power_sequence_bad) scripts/netlist_sim_bad.sh power_sequence unclamped
power-sequence-rule-bad: $(NETLIST) $(ODB)
	$(SIM_ENV) SIM_DIR=$(or $(SIM_DIR),build/netlist_sims/power_sequence_rule_bad) scripts/netlist_sim_bad.sh power_sequence rule
bist-gate: $(NETLIST) $(ODB)
	$(SIM_ENV) SIM_DIR=$(or $(SIM_DIR),build/netlist_sims/bist_gate) scripts/netlist_sim.sh bist_gate
bist-gate-bad: $(NETLIST) $(ODB)
	for macro in 512x64 512x16 256x64 512x32; do \
	    $(SIM_ENV) SIM_DIR=$(or $(SIM_DIR),build/netlist_sims/bist_gate_bad)/$$macro \
	        scripts/netlist_sim_bad.sh bist_gate stuck_$$macro || exit 1; \
	done
bist-gate-quiet-bad: $(NETLIST) $(ODB)
	$(SIM_ENV) SIM_DIR=$(or $(SIM_DIR),build/netlist_sims/bist_gate_quiet_bad) scripts/netlist_sim_bad.sh bist_gate men_high

.PHONY: power-sequence-rule-bad bist-gate-quiet-bad

# ----------------------------------------------------------------------------
# Project checks: power intent
# ----------------------------------------------------------------------------

UPF_DB        ?= $(BUILD)/9_final.odb
UPF_FILE      ?= constraints/brolga_ple.upf
UPF_TOOL_FILE ?= constraints/brolga_ple_openroad.upf
UPF_LOGS      ?= build/upf_check
UPF_RUN        = $(OPENROAD) -no_init -exit -threads 2 scripts/upf_check.tcl

.PHONY: upf-check upf-check-bad upf-check-spares-bad

upf-check: $(UPF_DB)
	@mkdir -p $(UPF_LOGS)
	UPF_DB=$(UPF_DB) UPF_FILE=$(UPF_FILE) UPF_TOOL_FILE=$(UPF_TOOL_FILE) UPF_DIR=$(UPF_LOGS) $(UPF_RUN) 2>&1 \
	    | tee $(UPF_LOGS)/upf_check.log
	@grep -q "^upf_check: PASS$$" $(UPF_LOGS)/upf_check.log

# With u_clamp moved into PD_PBB in both files the clamps are on the wrong
# supply.
upf-check-bad: $(UPF_DB)
	@mkdir -p $(UPF_LOGS)/bad
	@sed -f tests/cases/upf_clamps_switched.sed $(UPF_FILE) > $(UPF_LOGS)/bad/full.upf
	@sed -f tests/cases/upf_clamps_switched.sed $(UPF_TOOL_FILE) > $(UPF_LOGS)/bad/openroad.upf
	@! cmp -s $(UPF_FILE) $(UPF_LOGS)/bad/full.upf && ! cmp -s $(UPF_TOOL_FILE) $(UPF_LOGS)/bad/openroad.upf \
	    || { echo "upf-check-bad: the edit matched no line"; exit 1; }
	@if UPF_DB=$(UPF_DB) UPF_FILE=$(UPF_LOGS)/bad/full.upf UPF_TOOL_FILE=$(UPF_LOGS)/bad/openroad.upf \
	        UPF_DIR=$(UPF_LOGS)/bad $(UPF_RUN) > $(UPF_LOGS)/bad/upf_check.log 2>&1; then \
	    echo "upf-check-bad: the check passed the clamps in the switched domain"; exit 1; \
	else \
	    grep -E "^upf_check: (PD_PBB|FAIL supply of PD_PBB: u_clamp|FAIL,)" $(UPF_LOGS)/bad/upf_check.log | head -5; \
	    grep -q "^upf_check: FAIL supply of PD_PBB: u_clamp\..* on VDD, expected VDD_PBB" $(UPF_LOGS)/bad/upf_check.log \
	        || { tail -5 $(UPF_LOGS)/bad/upf_check.log; echo "upf-check-bad: no clamp supply failure"; exit 1; }; \
	    echo "upf-check-bad: failed as it must"; \
	fi

# With one switched spare powered from VDD the spare cells must fail.
upf-check-spares-bad: $(UPF_DB)
	@mkdir -p $(UPF_LOGS)/spares_bad
	CASE_IN=$(UPF_DB) CASE_OUT=$(UPF_LOGS)/spares_bad/spare_on_vdd.odb $(OPENROAD) -no_init -exit \
	    tests/cases/spare_always_on_supply.tcl > $(UPF_LOGS)/spares_bad/case.log 2>&1 \
	    || { tail -20 $(UPF_LOGS)/spares_bad/case.log; exit 1; }
	@if UPF_DB=$(UPF_LOGS)/spares_bad/spare_on_vdd.odb UPF_FILE=$(UPF_FILE) UPF_TOOL_FILE=$(UPF_TOOL_FILE) \
	        UPF_DIR=$(UPF_LOGS)/spares_bad $(UPF_RUN) > $(UPF_LOGS)/spares_bad/upf_check.log 2>&1; then \
	    echo "upf-check-spares-bad: the check passed a switched spare on VDD"; exit 1; \
	else \
	    grep -E "^upf_check: (spares|FAIL spares)" $(UPF_LOGS)/spares_bad/upf_check.log | head -5; \
	    grep -q "^upf_check: FAIL spares: u_pbb\.spare_.* on VDD, expected VDD_PBB" $(UPF_LOGS)/spares_bad/upf_check.log \
	        || { tail -5 $(UPF_LOGS)/spares_bad/upf_check.log; echo "upf-check-spares-bad: no spare supply failure"; exit 1; }; \
	    echo "upf-check-spares-bad: failed as it must"; \
	fi

# ----------------------------------------------------------------------------
# Decoupling cells
# ----------------------------------------------------------------------------

DECAP_DB   ?= $(BUILD)/9_final.odb
DECAP_DIR  := build/decap
DECAP_RUN   = DECAP_CAPACITANCE=$(DECAP_DIR)/capacitance.txt $(OPENROAD) -no_init -exit scripts/decap_report.tcl

.PHONY: decap-capacitance decap-report decap-report-bad

decap-capacitance:
	DECAP_DIR=$(DECAP_DIR) scripts/decap_capacitance.sh

decap-report: decap-capacitance $(DECAP_DB)
	DECAP_DB=$(DECAP_DB) $(DECAP_RUN) 2>&1 | tee $(DECAP_DIR)/report.log
	@grep -q "^decap_report: PASS$$" $(DECAP_DIR)/report.log

# With every sg13g2_decap_4 turned into sg13g2_fill_4 the gaps of four
# sites hold fillers only.
decap-report-bad: decap-capacitance $(DECAP_DB)
	CASE_IN=$(DECAP_DB) CASE_OUT=$(DECAP_DIR)/decap_to_filler.odb $(OPENROAD_RUN) tests/cases/decap_to_filler.tcl \
	    > $(DECAP_DIR)/decap_to_filler.log 2>&1 || { tail -20 $(DECAP_DIR)/decap_to_filler.log; exit 1; }
	@if DECAP_DB=$(DECAP_DIR)/decap_to_filler.odb $(DECAP_RUN) > $(DECAP_DIR)/report_bad.log 2>&1; then \
	    echo "decap-report-bad: the report passed fillers in place of decaps"; exit 1; \
	else \
	    grep "^decap_report: FAIL .* hold fillers only" $(DECAP_DIR)/report_bad.log \
	        || { tail -5 $(DECAP_DIR)/report_bad.log; echo "decap-report-bad: no gap failure"; exit 1; }; \
	    echo "decap-report-bad: failed as it must"; \
	fi

# ----------------------------------------------------------------------------
# Hand-off views and cross-rail timing
# ----------------------------------------------------------------------------

VIEWS_DIR     ?= build/views
VIEWS_DB      ?= $(BUILD)/9_final.odb
VIEWS_SPEF    ?= $(VIEWS_DB:.odb=.spef)
VIEWS_GDS     ?= $(VIEWS_DB:.odb=.gds)
VIEWS_INPUTS  ?= $(VIEWS_DB) $(VIEWS_SPEF) $(VIEWS_GDS)
VIEWS_MODES   := func_on func_off
VIEWS_CORNERS := slow fast typ
VIEWS_THREADS := 4
CROSS_DIR     ?= build/cross_rail

VIEWS_RUN = THREADS=$(VIEWS_THREADS) VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(VIEWS_DB) \
            VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_GDS=$(VIEWS_GDS) \
            $(OPENROAD) -no_init -exit -threads $(VIEWS_THREADS) flow/views.tcl
CROSS_RUN = THREADS=$(VIEWS_THREADS) CROSS_DB=$(VIEWS_DB) CROSS_SPEF=$(VIEWS_DIR)/brolga_ple_slow.spef \
            $(OPENROAD) -no_init -exit -threads $(VIEWS_THREADS) scripts/cross_rail_timing.tcl

.PHONY: views views-models views-models-bad cross-rail-timing cross-rail-timing-bad

# One openroad session for each step, and for each mode and corner of the
# timing models. Each session's time goes to times.txt.
views_step = start=$$(date +%s); \
    VIEWS_STEP=$(1) $(2) $(VIEWS_RUN) > $(VIEWS_DIR)/logs/$(3).log 2>&1 \
        || { tail -20 $(VIEWS_DIR)/logs/$(3).log; exit 1; }; \
    echo "views: $(3) took $$(( $$(date +%s) - start )) s" >> $(VIEWS_DIR)/logs/times.txt

views: $(VIEWS_INPUTS)
	@mkdir -p $(VIEWS_DIR)/logs
	@rm -f $(VIEWS_DIR)/logs/*.log $(VIEWS_DIR)/logs/times.txt
	@for step in abstract parasitics; do \
	    $(call views_step,$$step,,$$step); \
	done
	@for mode in $(VIEWS_MODES); do for corner in $(VIEWS_CORNERS); do \
	    $(call views_step,model,VIEWS_MODE=$$mode VIEWS_CORNER=$$corner,model_$${mode}_$$corner); \
	done; done
	@for step in check netlist supplies; do \
	    $(call views_step,$$step,,$$step); \
	done
	@for mode in func_on func_off shift bist; do \
	    $(call views_step,sdc,VIEWS_MODE=$$mode,sdc_$$mode); \
	done
	@grep -h "^views:" $(VIEWS_DIR)/logs/abstract.log $(VIEWS_DIR)/logs/parasitics.log \
	    $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/logs/model_$(mode)_$(corner).log)) \
	    $(VIEWS_DIR)/logs/check.log $(VIEWS_DIR)/logs/netlist.log $(VIEWS_DIR)/logs/supplies.log $(VIEWS_DIR)/logs/sdc_*.log
	@cat $(VIEWS_DIR)/logs/times.txt
	@cat $(VIEWS_DIR)/manifest.txt

# Every timing model against the block, in a session of its own. Every
# model is compared before the target fails.
views-models:
	@mkdir -p $(VIEWS_DIR)/logs
	@status=0; for mode in $(VIEWS_MODES); do for corner in $(VIEWS_CORNERS); do \
	    log=$(VIEWS_DIR)/logs/compare_$${mode}_$$corner.log; \
	    VIEWS_STEP=compare VIEWS_MODE=$$mode VIEWS_CORNER=$$corner $(VIEWS_RUN) > $$log 2>&1 || status=1; \
	    grep -hE "^views: |ERROR" $$log || { tail -5 $$log; status=1; }; \
	done; done; exit $$status

# The slow func_on model with the setup of desc_valid cut to zero must fail
# at that arc alone.
VIEWS_MODELS_BAD := $(VIEWS_DIR)/checks/bad

views-models-bad:
	@mkdir -p $(VIEWS_MODELS_BAD)
	@sed -f tests/cases/views_model_setup_zero.sed $(VIEWS_DIR)/brolga_ple_func_on_slow.lib \
	    > $(VIEWS_MODELS_BAD)/brolga_ple_func_on_slow.lib
	@! cmp -s $(VIEWS_DIR)/brolga_ple_func_on_slow.lib $(VIEWS_MODELS_BAD)/brolga_ple_func_on_slow.lib \
	    || { echo "views-models-bad: the edit matched no line"; exit 1; }
	@if VIEWS_STEP=compare VIEWS_MODE=func_on VIEWS_CORNER=slow \
	        VIEWS_MODEL=$(VIEWS_MODELS_BAD)/brolga_ple_func_on_slow.lib $(VIEWS_RUN) \
	        > $(VIEWS_MODELS_BAD)/compare.log 2>&1; then \
	    echo "views-models-bad: the comparison passed a model without setup at desc_valid"; exit 1; \
	else \
	    grep -E "^views: .* over$$|FLW-0114" $(VIEWS_MODELS_BAD)/compare.log; \
	    grep -qE "^views: func_on +slow +desc_valid +setup .* over$$" $(VIEWS_MODELS_BAD)/compare.log \
	        && grep -q "FLW-0114.* on 1 arcs" $(VIEWS_MODELS_BAD)/compare.log \
	        || { tail -5 $(VIEWS_MODELS_BAD)/compare.log; echo "views-models-bad: not the edited arc alone"; exit 1; }; \
	    echo "views-models-bad: failed as it must"; \
	fi

# Pin and supply tap tables of the integration notes
TABLES_DB ?= $(BUILD)/9_final.odb

.PHONY: integration-tables

integration-tables: $(TABLES_DB)
	TABLES_DB=$(TABLES_DB) TABLES_OUT=doc/integration_tables.rst \
	    $(OPENROAD) -no_init -exit scripts/integration_tables.tcl

cross-rail-timing:
	@mkdir -p $(CROSS_DIR)
	@CROSS_DIR=$(CROSS_DIR) $(CROSS_RUN) > $(CROSS_DIR)/cross_rail.log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL) cross_rail|^cross_rail: " $(CROSS_DIR)/cross_rail.log; exit $$status

# With clk tightened to 4 ns every setup row of both pairings must fail.
cross-rail-timing-bad:
	@mkdir -p $(CROSS_DIR)/bad
	@if CROSS_DIR=$(CROSS_DIR)/bad CROSS_SDC_EXTRA=tests/cases/cross_rail_fast_clock.sdc $(CROSS_RUN) \
	        > $(CROSS_DIR)/bad/cross_rail.log 2>&1; then \
	    echo "cross-rail-timing-bad: the check passed a 4 ns clock"; exit 1; \
	else \
	    grep -E "^cross_rail: (always_on_high|switched_high) .* setup .* FAIL$$" $(CROSS_DIR)/bad/cross_rail.log; \
	    test $$(grep -cE "^cross_rail: (always_on_high|switched_high) .* setup .* FAIL$$" $(CROSS_DIR)/bad/cross_rail.log) -eq 4 \
	        || { tail -5 $(CROSS_DIR)/bad/cross_rail.log; echo "cross-rail-timing-bad: not every setup row failed"; exit 1; }; \
	    echo "cross-rail-timing-bad: failed as it must"; \
	fi

# ----------------------------------------------------------------------------
# Sign-off and continuous integration
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/brolga_ple.toml

.PHONY: function early ci

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/ci/function

early: $(BUILD)/4_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/4_place.odb --out build/ci/early

ci: function ci-flow early crossing-skew crossing-skew-bad crossing-skew-early-bad

# Every result from the RTL to GDS and the views, then the sign-off run and
# every project check on the final database. Each check runs whatever the
# others give, and make fails if any of them fails.
PROJECT_CHECKS = check-floorplan check-floorplan-bad check-floorplan-spares-bad reset-four-state reset-four-state-bad \
                 crossing-skew crossing-skew-bad crossing-skew-early-bad clock-window clock-window-bad scan-shift scan-shift-bad \
                 power-sequence power-sequence-bad bist-gate bist-gate-bad \
                 cross-rail-timing cross-rail-timing-bad power-sources power-sources-bad \
                 upf-check upf-check-bad upf-check-spares-bad views-models views-models-bad \
                 decap-report decap-report-bad cell-accounting cell-accounting-bad
SIGNOFF_DIR    = build/signoff

.PHONY: signoff project-checks

signoff: $(BUILD)/9_final.gds views
	@mkdir -p $(SIGNOFF_DIR)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) > $(SIGNOFF_DIR)/signoff.log 2>&1; \
	    echo "signoff: exit $$?" >> $(SIGNOFF_DIR)/signoff.log
	@grep -E "^(PASS|FAIL|OPEN|N/A) |^SIGNOFF|^signoff: exit" $(SIGNOFF_DIR)/signoff.log
	@$(MAKE) --no-print-directory project-checks
	@grep -q "^SIGNOFF PASS" $(SIGNOFF_DIR)/signoff.log

project-checks: $(BUILD)/9_final.odb
	@mkdir -p $(SIGNOFF_DIR)
	@for check in $(PROJECT_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check CLOCK_DB=$(BUILD)/9_final.odb \
	            CLOCK_SPEF="slow=$(BUILD)/9_final.slow.spef fast=$(BUILD)/9_final.fast.spef" \
	            > $(SIGNOFF_DIR)/$$check.log 2>&1; then \
	        echo "PASS $$check"; \
	    else \
	        echo "FAIL $$check, see $(SIGNOFF_DIR)/$$check.log"; \
	    fi; \
	done | tee $(SIGNOFF_DIR)/project_checks.txt
	@! grep -q "^FAIL" $(SIGNOFF_DIR)/project_checks.txt
