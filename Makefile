FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
THREADS ?= 4

BUILD ?= build/flow
TECH = build/tech/asap7
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
DESIGN_FILES ?= $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

# CONTENT STAMPS
# A stage is redone when the content of a source that it reads changes, not
# its date: a new checkout gives every file a new date, while the build
# folder may survive from an earlier checkout. Each source has an MD5 stamp
# under build/content, rewritten only when the sum changes, and the stages
# depend on the stamps. $(call src,FILES) names the stamps of FILES.
CONTENT = build/content
src = $(patsubst %,$(CONTENT)/%.md5,$(1))

$(CONTENT)/%.md5: %
	@mkdir -p $(@D)
	@md5sum $< > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The platform's own list, with DFFHQx4 added because it has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	PROJECT_ROOT=$(CURDIR) \
	WORK_HOME=$(CURDIR)/$(BUILD) \
	DESIGN_FILES="$(abspath $(DESIGN_FILES))" \
	FUNC_SDC=$(FUNC_SDC) \
	NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(DONT_USE)"

OPENROAD_ENV = FLOW_BUILD=$(BUILD) PLATFORM_DIR=$(TECH) THREADS=$(THREADS) DONT_USE_CELLS="$(DONT_USE)"
OPENROAD = $(OPENROAD_ENV) FUNC_SDC=$(FUNC_SDC) openroad -threads $(THREADS) -no_init -exit -no_splash
CHECK = CHECK_SETTINGS=flow/settings.tcl openroad -threads $(THREADS) -no_init -exit -no_splash scripts/check_floorplan.tcl
STAGE_COMMON = $(call src,flow/setup.tcl flow/settings.tcl) $(TECH)/.reduced
# Only the timing-driven stages restart when the constraints change.
TIMING_COMMON = $(STAGE_COMMON) $(call src,$(FUNC_SDC) constraints/mahseer_are.sdc)

.PHONY: tech flow-synth flow-floorplan flow-place flow-report flow-congestion flow-picture flow-picture-routed flow-ci check-floorplan check-floorplan-cases

# TECHNOLOGY
tech: $(TECH)/.reduced

$(TECH)/.reduced: $(call src,scripts/tech/reduce_asap7.py)
	$(PYTHON_EXE) scripts/tech/reduce_asap7.py --output $(TECH)
	touch $@

# SYNTHESIS
flow-synth: $(BUILD)/1_synth.odb

$(BUILD)/1_synth.odb: $(call src,$(DESIGN_FILES) flow/config.mk) $(TECH)/.reduced
	@test -n "$(DESIGN_FILES)" || { echo "ERROR: no design files (design.json)"; exit 1; }
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(BUILD)/results/asap7/mahseer_are/base/1_synth.odb $@
	cp $(BUILD)/reports/asap7/mahseer_are/base/synth_stat.txt $(BUILD)/synth_stat.txt
	cp $(BUILD)/results/asap7/mahseer_are/base/1_2_yosys.v $(BUILD)/results/1_synth.v

# FLOORPLAN AND PLACEMENT
flow-floorplan: $(BUILD)/2_6_scan.odb
flow-place: $(BUILD)/3_4_detail_place.odb

$(BUILD)/2_1_floorplan.odb: $(BUILD)/1_synth.odb $(call src,flow/floorplan.tcl) $(STAGE_COMMON)
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	STAGE_INPUT=$< STAGE_OUTPUT=$@ $(OPENROAD) -log $(BUILD)/logs/2_1_floorplan.log flow/floorplan.tcl

$(BUILD)/2_2_macros.odb: $(BUILD)/2_1_floorplan.odb $(call src,flow/macros.tcl) $(STAGE_COMMON)
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	STAGE_INPUT=$< STAGE_OUTPUT=$@ $(OPENROAD) -log $(BUILD)/logs/2_2_macros.log flow/macros.tcl

$(BUILD)/2_3_pins.odb: $(BUILD)/2_2_macros.odb $(call src,flow/pins.tcl) $(STAGE_COMMON)
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	STAGE_INPUT=$< STAGE_OUTPUT=$@ $(OPENROAD) -log $(BUILD)/logs/2_3_pins.log flow/pins.tcl

$(BUILD)/2_4_power.odb: $(BUILD)/2_3_pins.odb $(call src,flow/power.tcl) $(STAGE_COMMON)
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	STAGE_INPUT=$< STAGE_OUTPUT=$@ $(OPENROAD) -log $(BUILD)/logs/2_4_power.log flow/power.tcl

$(BUILD)/2_5_taps.odb: $(BUILD)/2_4_power.odb $(call src,flow/taps.tcl) $(STAGE_COMMON)
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	STAGE_INPUT=$< STAGE_OUTPUT=$@ $(OPENROAD) -log $(BUILD)/logs/2_5_taps.log flow/taps.tcl

$(BUILD)/2_6_scan.odb: $(BUILD)/2_5_taps.odb $(call src,flow/scan_swap.tcl) $(STAGE_COMMON)
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	STAGE_INPUT=$< STAGE_OUTPUT=$@ $(OPENROAD) -log $(BUILD)/logs/2_6_scan.log flow/scan_swap.tcl

$(BUILD)/3_1_global_place.odb: $(BUILD)/2_6_scan.odb $(call src,flow/global_place.tcl) $(TIMING_COMMON)
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	STAGE_INPUT=$< STAGE_OUTPUT=$@ $(OPENROAD) -log $(BUILD)/logs/3_1_global_place.log flow/global_place.tcl

$(BUILD)/3_2_scan_stitch.odb: $(BUILD)/3_1_global_place.odb $(call src,flow/scan_stitch.tcl) $(STAGE_COMMON)
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	STAGE_INPUT=$< STAGE_OUTPUT=$@ $(OPENROAD) -log $(BUILD)/logs/3_2_scan_stitch.log flow/scan_stitch.tcl

$(BUILD)/3_3_repair.odb: $(BUILD)/3_2_scan_stitch.odb $(call src,flow/repair.tcl) $(TIMING_COMMON)
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	STAGE_INPUT=$< STAGE_OUTPUT=$@ $(OPENROAD) -log $(BUILD)/logs/3_3_repair.log flow/repair.tcl

$(BUILD)/3_4_detail_place.odb: $(BUILD)/3_3_repair.odb $(call src,flow/detail_place.tcl) $(TIMING_COMMON)
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	STAGE_INPUT=$< STAGE_OUTPUT=$@ $(OPENROAD) -log $(BUILD)/logs/3_4_detail_place.log flow/detail_place.tcl

# REPORTS
flow-report: $(BUILD)/3_4_detail_place.odb flow/report_placed.tcl $(TIMING_COMMON)
	STAGE_INPUT=$< $(OPENROAD) -log $(BUILD)/logs/report_placed.log flow/report_placed.tcl

flow-congestion: $(BUILD)/3_4_detail_place.odb flow/congestion.tcl
	STAGE_INPUT=$< $(OPENROAD) -log $(BUILD)/logs/congestion.log flow/congestion.tcl

flow-picture: $(BUILD)/3_4_detail_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen STAGE_INPUT=$< PICTURE=$(BUILD)/placed.png $(OPENROAD_ENV) FUNC_SDC=$(FUNC_SDC) \
		openroad -threads $(THREADS) -no_init -exit -no_splash -gui flow/picture.tcl

flow-picture-routed: $(BUILD)/final/final.odb flow/picture_routed.tcl
	QT_QPA_PLATFORM=offscreen STAGE_INPUT=$< PICTURE=$(BUILD)/final/routed.png $(OPENROAD_ENV) FUNC_SDC=$(FUNC_SDC) \
		openroad -threads $(THREADS) -no_init -exit -no_splash -gui flow/picture_routed.tcl

# CONTINUOUS INTEGRATION
# Through global placement and the scan stitch, then the tools' own reports.
CI_DB = $(BUILD)/3_2_scan_stitch.odb

flow-ci: $(CI_DB)
	CHECK_MODE=func STAGE_INPUT=$(CI_DB) $(OPENROAD) -log $(BUILD)/logs/ci_func.log flow/ci_checks.tcl
	CHECK_MODE=shift STAGE_INPUT=$(CI_DB) $(OPENROAD_ENV) FUNC_SDC=$(SHIFT_SDC) \
		openroad -threads $(THREADS) -no_init -exit -no_splash -log $(BUILD)/logs/ci_shift.log flow/ci_checks.tcl
	tclsh flow/ci_verdict.tcl $(BUILD)
	$(MAKE) --no-print-directory check-floorplan BUILD=$(BUILD)

# FLOORPLAN CHECKS
PLACED_DB ?= $(CI_DB)

check-floorplan: $(BUILD)/2_5_taps.odb $(PLACED_DB)
	CHECK_DB=$(BUILD)/2_5_taps.odb CHECK_SCOPE=floorplan $(CHECK)
	CHECK_DB=$(PLACED_DB) CHECK_SCOPE=placed $(CHECK)

check-floorplan-cases: $(BUILD)/2_5_taps.odb $(BUILD)/2_6_scan.odb $(PLACED_DB)
	BUILD=$(BUILD) PLACED_DB=$(PLACED_DB) THREADS=$(THREADS) sh tests/cases/floorplan/run.sh

# FRAGMENTS
-include mk/*.mk
