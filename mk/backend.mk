PLACED ?= $(BUILD)/3_4_detail_place.odb
FINAL = $(BUILD)/final
VIEWS = $(BUILD)/views
CHECKS = $(BUILD)/checks
KIT_LYT = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
INTEGRATION_NOTES = doc/integration.rst
BACKEND_COMMON = flow/corners.tcl flow/settings.tcl $(FUNC_SDC) constraints/mahseer_are.sdc $(TECH)/.reduced
CHECK_OPENROAD = PLATFORM_DIR=$(TECH) openroad -threads $(THREADS) -no_init -exit -no_splash

# The detailed router's result depends on its thread count, so routing and
# the ECO run at a fixed count whatever THREADS is.
ROUTE_THREADS = 6
ROUTE_OPENROAD = $(OPENROAD_ENV) THREADS=$(ROUTE_THREADS) FUNC_SDC=$(FUNC_SDC) openroad -threads $(ROUTE_THREADS) -no_init -exit -no_splash

.PHONY: flow-cts flow-route flow-eco flow-final flow-gds views scan-shift signoff-own signoff-own-cases

# CLOCK TREES, ROUTING AND ECO
flow-cts: $(BUILD)/4_1_cts.odb
flow-route: $(BUILD)/5_2_detail_route.odb
flow-eco: $(BUILD)/5_3_eco.odb

$(BUILD)/4_1_cts.odb: $(PLACED) flow/cts.tcl $(BACKEND_COMMON)
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	STAGE_INPUT=$< STAGE_OUTPUT=$@ $(OPENROAD) -log $(BUILD)/logs/4_1_cts.log flow/cts.tcl

$(BUILD)/5_1_global_route.odb: $(BUILD)/4_1_cts.odb flow/global_route.tcl $(BACKEND_COMMON)
	STAGE_INPUT=$< STAGE_OUTPUT=$@ $(OPENROAD) -log $(BUILD)/logs/5_1_global_route.log flow/global_route.tcl

$(BUILD)/5_2_detail_route.odb: $(BUILD)/5_1_global_route.odb flow/detail_route.tcl $(BACKEND_COMMON)
	STAGE_INPUT=$< STAGE_OUTPUT=$@ $(ROUTE_OPENROAD) -log $(BUILD)/logs/5_2_detail_route.log flow/detail_route.tcl

$(BUILD)/5_3_eco.odb: $(BUILD)/5_2_detail_route.odb flow/eco.tcl $(BACKEND_COMMON)
	STAGE_INPUT=$< STAGE_OUTPUT=$@ $(ROUTE_OPENROAD) -log $(BUILD)/logs/5_3_eco.log flow/eco.tcl

# FINAL DATABASE AND GDS
# KLayout resolves the LEF paths of its technology file from the DEF's
# folder, so the file is written for that folder.
flow-final: $(FINAL)/final.odb
flow-gds: $(FINAL)/final.gds

$(FINAL)/final.odb: $(BUILD)/5_3_eco.odb flow/final.tcl $(BACKEND_COMMON)
	@mkdir -p $(FINAL)
	STAGE_INPUT=$< STAGE_OUTPUT=$@ $(OPENROAD) -log $(BUILD)/logs/6_final.log flow/final.tcl

$(FINAL)/final.v $(FINAL)/final.def $(FINAL)/parasitics/SS.spef $(FINAL)/parasitics/TT.spef $(FINAL)/parasitics/FF.spef: $(FINAL)/final.odb

$(FINAL)/klayout.lyt: $(TECH)/KLayout/asap7.lyt $(TECH)/.reduced
	@mkdir -p $(FINAL)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --reference-dir $(FINAL) \
		--lef-files $(TECH)/lef/asap7_tech_1x_201209.lef $(TECH)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
		$(TECH)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(TECH)/lef/fakeram7_64x256.lef $(TECH)/lef/fakeram7_64x28.lef

# The macros have no GDS in the kit and stay empty cells.
$(FINAL)/final.gds: $(FINAL)/final.def $(FINAL)/klayout.lyt
	cd $(FINAL) && GDS_ALLOW_EMPTY='fakeram7_.*' klayout -zz -rd design_name=mahseer_are -rd in_def=final.def \
		-rd in_files="$(abspath $(TECH))/gds/asap7sc7p5t_28_L_220121a.gds $(abspath $(TECH))/gds/asap7sc7p5t_28_SL_220121a.gds" \
		-rd seal_file= -rd out_file=final.gds -rd tech_file=klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(abspath $(BUILD))/logs/6_gds.log 2>&1 || { cat $(abspath $(BUILD))/logs/6_gds.log; exit 1; }
	@grep -E 'WARNING|ERROR' $(BUILD)/logs/6_gds.log || true
	@! grep -Ei 'error|not found|could not' $(BUILD)/logs/6_gds.log

# HAND-OFF VIEWS
# One session for each corner, and one for the shift mode's constraints.
views: $(VIEWS)/mahseer_are.lef $(VIEWS)/mahseer_are_SS.lib $(VIEWS)/mahseer_are_FF.lib $(VIEWS)/mahseer_are_shift.sdc

VIEW_RUN = STAGE_INPUT=$(FINAL)/final.odb VIEW_OUTPUT=$(VIEWS) PLATFORM_DIR=$(TECH) THREADS=$(THREADS) \
	openroad -threads $(THREADS) -no_init -exit -no_splash

$(VIEWS)/mahseer_are_%.lib: $(FINAL)/final.odb $(FINAL)/parasitics/SS.spef flow/views.tcl
	VIEW_CORNER=$* VIEW_MODE=func VIEW_SDC=$(FUNC_SDC) VIEW_SPEF=$(FINAL)/parasitics/$*.spef \
		$(VIEW_RUN) -log $(BUILD)/logs/7_views_$*.log flow/views.tcl

$(VIEWS)/mahseer_are.lef $(VIEWS)/mahseer_are_func.sdc: $(VIEWS)/mahseer_are_TT.lib

$(VIEWS)/mahseer_are_shift.sdc: $(FINAL)/final.odb $(FINAL)/parasitics/TT.spef flow/views.tcl $(SHIFT_SDC)
	VIEW_CORNER=TT VIEW_MODE=shift VIEW_SDC=$(SHIFT_SDC) VIEW_SPEF=$(FINAL)/parasitics/TT.spef \
		$(VIEW_RUN) -log $(BUILD)/logs/7_views_shift.log flow/views.tcl

# SCAN SHIFT
scan-shift: $(FINAL)/final.v $(BUILD)/reports/scan_chains_ordered.txt
	PLATFORM_DIR=$(TECH) tclsh scripts/scan_shift/scan_shift.tcl $(FINAL)/final.v $(BUILD)/reports/scan_chains_ordered.txt $(BUILD)/scan_shift

# OWN SIGN-OFF SCRIPTS
# Every script runs, and the target fails if any of them did.
CLOCK_SLEW_RUNS = func:$(FUNC_SDC) shift:$(SHIFT_SDC)

OWN_INPUTS = $(FINAL)/final.odb $(FINAL)/final.gds $(FINAL)/final.v $(BUILD)/2_1_floorplan.odb $(BUILD)/reports/scan_chains_ordered.txt

signoff-own: $(OWN_INPUTS)
	@mkdir -p $(CHECKS)
	@failed=0; \
	CHECK_DB=$(FINAL)/final.odb $(CHECK_OPENROAD) scripts/checks/slvt_share.tcl || failed=$$((failed + 1)); \
	$(PYTHON_EXE) scripts/checks/gds_layers.py $(FINAL)/final.gds $(TECH)/KLayout/asap7.lyt $(KIT_LYT) || failed=$$((failed + 1)); \
	CHECK_DB=$(FINAL)/final.odb CHECK_NOTES=$(INTEGRATION_NOTES) $(CHECK_OPENROAD) scripts/checks/m7_straps.tcl || failed=$$((failed + 1)); \
	CHECK_FLOORPLAN_DB=$(BUILD)/2_1_floorplan.odb CHECK_DB=$(FINAL)/final.odb CHECK_SETTINGS=flow/settings.tcl \
		$(CHECK_OPENROAD) scripts/checks/utilization.tcl || failed=$$((failed + 1)); \
	for run in $(CLOCK_SLEW_RUNS); do for corner in SS TT FF; do \
		CHECK_DB=$(FINAL)/final.odb CHECK_SPEF=$(FINAL)/parasitics/$$corner.spef CHECK_CORNER=$$corner \
		CHECK_MODE=$${run%%:*} CHECK_SDC=$${run#*:} CHECK_WORK=$(CHECKS) \
		$(CHECK_OPENROAD) scripts/checks/clock_slew.tcl || failed=$$((failed + 1)); \
	done; done; \
	PLATFORM_DIR=$(TECH) tclsh scripts/scan_shift/scan_shift.tcl $(FINAL)/final.v $(BUILD)/reports/scan_chains_ordered.txt \
		$(BUILD)/scan_shift || failed=$$((failed + 1)); \
	echo "own sign-off scripts: $$failed failed"; \
	test $$failed -eq 0

# Each script must fail on its bad input, with the FAIL line of that fault
# and not of a missing input. The command goes through env because
# CHECK_OPENROAD begins with a variable assignment.
EXPECT_FAIL = sh -c 'out=$$(env "$$@" 2>&1); status=$$?; echo "$$out" | grep -E "FAIL" | head -n 3; \
	if [ $$status -ne 0 ] && echo "$$out" | grep -Eq "$$0"; then echo "failed as it should"; else echo "did not fail"; exit 1; fi'

signoff-own-cases: $(OWN_INPUTS)
	@mkdir -p $(CHECKS)
	CASE_INPUT=$(FINAL)/final.odb CASE_OUTPUT=$(CHECKS)/slvt_heavy.odb $(CHECK_OPENROAD) -log $(CHECKS)/slvt_case.log tests/cases/checks/slvt_heavy.tcl
	CHECK_DB=$(CHECKS)/slvt_heavy.odb $(EXPECT_FAIL) 'FAIL slvt_share: [0-9]+ of [0-9]+ standard cells are SLVT' $(CHECK_OPENROAD) scripts/checks/slvt_share.tcl
	$(PYTHON_EXE) tests/cases/checks/m8_shape.py $(FINAL)/final.gds $(KIT_LYT) $(CHECKS)/m8_shape.gds
	$(EXPECT_FAIL) 'FAIL gds_layers: .* has shapes above M7' $(PYTHON_EXE) scripts/checks/gds_layers.py $(CHECKS)/m8_shape.gds $(TECH)/KLayout/asap7.lyt $(KIT_LYT)
	CASE_INPUT=$(FINAL)/final.odb CASE_OUTPUT=$(CHECKS)/stray_strap.odb \
		$(CHECK_OPENROAD) -log $(CHECKS)/strap_case.log tests/cases/checks/stray_m7_strap.tcl
	CHECK_DB=$(CHECKS)/stray_strap.odb CHECK_NOTES=$(INTEGRATION_NOTES) $(EXPECT_FAIL) 'FAIL m7_straps: .* off the published grid' \
		$(CHECK_OPENROAD) scripts/checks/m7_straps.tcl
	CASE_INPUT=$(BUILD)/2_1_floorplan.odb CASE_OUTPUT=$(CHECKS)/wide_floorplan.odb \
		$(CHECK_OPENROAD) -log $(CHECKS)/floorplan_case.log tests/cases/checks/wide_floorplan.tcl
	CHECK_FLOORPLAN_DB=$(CHECKS)/wide_floorplan.odb CHECK_DB=$(FINAL)/final.odb CHECK_SETTINGS=flow/settings.tcl \
		$(EXPECT_FAIL) 'FAIL utilization: .* at the floorplan against' $(CHECK_OPENROAD) scripts/checks/utilization.tcl
	CHECK_DB=$(FINAL)/final.odb CHECK_SPEF=$(FINAL)/parasitics/TT.spef CHECK_CORNER=TT CHECK_MODE=func \
		CHECK_SDC=tests/cases/checks/clock_slew_limit.sdc CHECK_WORK=$(CHECKS) \
		$(EXPECT_FAIL) 'FAIL clock_slew func TT: [0-9]+ of [0-9]+ clock-tree pins over the limit' $(CHECK_OPENROAD) scripts/checks/clock_slew.tcl
	tclsh tests/cases/checks/swap_scan_inputs.tcl $(FINAL)/final.v $(BUILD)/reports/scan_chains_ordered.txt $(CHECKS)/swapped_scan.v
	PLATFORM_DIR=$(TECH) $(EXPECT_FAIL) 'SCAN SHIFT FAIL: [0-9]+ of [0-9]+ bits wrong' \
		tclsh scripts/scan_shift/scan_shift.tcl $(CHECKS)/swapped_scan.v $(BUILD)/reports/scan_chains_ordered.txt $(CHECKS)/scan_shift

$(BUILD)/reports/scan_chains_ordered.txt: $(BUILD)/4_1_cts.odb
