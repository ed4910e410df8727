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
PLACE_INPUTS  = $(BUILD)/3_pdn.odb $(SDC_DEPS) flow/common.tcl flow/place.tcl flow/scan_stitch.tcl
GROUTE_INPUTS = $(BUILD)/4_place.odb $(SDC_DEPS) flow/common.tcl flow/groute.tcl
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
$(BUILD)/5_groute.sha256: $(BUILD)/4_place.odb FORCE
	$(call stamp,Common|Global route,$(GROUTE_INPUTS),$(OPENROAD_VERSION))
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
	@grep -E "^(scan|floorplan|region|rows):" $(LOGS)/2_floorplan.log

$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.sha256
	$(OPENROAD_RUN) flow/pdn.tcl > $(LOGS)/3_pdn.log 2>&1 || { tail -20 $(LOGS)/3_pdn.log; exit 1; }
	@grep -E "PSM-0040|^pdn:" $(LOGS)/3_pdn.log

$(BUILD)/4_place.odb: $(BUILD)/4_place.sha256
	$(OPENROAD_RUN) flow/place.tcl > $(LOGS)/4_place.log 2>&1 || { tail -20 $(LOGS)/4_place.log; exit 1; }
	@grep -E "^(region|check_setup|electrical|tns|wns|worst slack|Design area)" $(LOGS)/4_place.log

$(BUILD)/5_groute.odb: $(BUILD)/5_groute.sha256
	$(OPENROAD_RUN) flow/groute.tcl > $(LOGS)/5_groute.log 2>&1 || { tail -20 $(LOGS)/5_groute.log; exit 1; }
	@grep -E "^(groute|tns|wns)" $(LOGS)/5_groute.log

$(BUILD)/place.png: $(BUILD)/place_image.sha256
	QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/image.tcl > $(LOGS)/place_image.log 2>&1 \
	    || { tail -20 $(LOGS)/place_image.log; exit 1; }

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: help synth floorplan pdn place groute image check-floorplan check-floorplan-bad ci-flow clean-flow

help:
	@echo "Implementation flow (BUILD=$(BUILD), THREADS=$(THREADS))"
	@echo "  synth                Yosys synthesis to $(BUILD)/1_synth.v"
	@echo "  floorplan            scan flops, outline, macros, region, supplies: 2_floorplan.odb"
	@echo "  pdn                  power grid and its checks: 3_pdn.odb"
	@echo "  place                pins, placement, scan chains: 4_place.odb and 4_place.def"
	@echo "  groute               global route and congestion: 5_groute.odb"
	@echo "  image                picture of the placed design: place.png"
	@echo "  check-floorplan      floorplan and scan targets on 4_place.odb"
	@echo "  check-floorplan-bad  the check on a database with a macro in R180 must fail"
	@echo "  ci-flow              synth through placement and both checks, timed"
	@echo "  clean-flow           remove $(BUILD)"
	@echo "  function             signoff --only lock,design,bench"
	@echo "  early                signoff --early on the placed database"
	@echo "  ci                   function, ci-flow and early (the test command)"

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb
groute: $(BUILD)/5_groute.odb
image: $(BUILD)/place.png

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

ci-flow:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory check-floorplan check-floorplan-bad && status=0 || status=$$?; \
	echo "ci-flow: $$(( $$(date +%s) - start )) s at THREADS=$(THREADS), exit $$status"; \
	exit $$status

clean-flow:
	rm -rf $(BUILD)

# ----------------------------------------------------------------------------
# Sign-off and continuous integration
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/brolga_ple.toml

.PHONY: function early ci

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/ci/function

early: $(BUILD)/4_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/4_place.odb --out build/ci/early

ci: function ci-flow early
