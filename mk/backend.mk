PLACED ?= $(BUILD)/3_4_detail_place.odb
FINAL = $(BUILD)/final
VIEWS = $(BUILD)/views
CHECKS = $(BUILD)/checks
KIT_LYT = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
INTEGRATION_NOTES = doc/integration.rst
BACKEND_COMMON = $(call src,flow/corners.tcl flow/settings.tcl $(FUNC_SDC) constraints/mahseer_are.sdc) $(TECH)/.reduced
CHECK_OPENROAD = PLATFORM_DIR=$(TECH) openroad -threads $(THREADS) -no_init -exit -no_splash

# The detailed router's result depends on its thread count, so routing and
# the ECO run at a fixed count whatever THREADS is. Twelve of the machine's
# fifteen cores: C12's first routing pass reached 40% in 5.7 minutes at
# twelve threads against 12.4 at six (that one beside another route), so
# that the routing, the ECO's reroute and sign-off fit in a working day.
ROUTE_THREADS = 12
ROUTE_OPENROAD = $(OPENROAD_ENV) THREADS=$(ROUTE_THREADS) FUNC_SDC=$(FUNC_SDC) openroad -threads $(ROUTE_THREADS) -no_init -exit -no_splash

.PHONY: flow-cts flow-route flow-eco flow-final flow-gds views scan-shift signoff-own signoff-own-cases

# POWER SOURCES
# Sign-off feeds each rail at the power stage's landing points, so the list
# in signoff/ is rewritten whenever that stage runs.
signoff/power_sources.toml: $(BUILD)/2_4_power.odb $(call src,scripts/power_sources.py)
	$(PYTHON_EXE) scripts/power_sources.py $(BUILD)/supply_landings.txt $@

signoff-run: signoff/power_sources.toml

# CLOCK TREES, ROUTING AND ECO
flow-cts: $(BUILD)/4_1_cts.odb
flow-route: $(BUILD)/5_2_detail_route.odb
flow-eco: $(BUILD)/5_5_vt_swap.odb

$(BUILD)/4_1_cts.odb: $(PLACED) $(call src,flow/cts.tcl flow/cts_branches.tcl) $(BACKEND_COMMON)
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	STAGE_INPUT=$< STAGE_OUTPUT=$@ $(OPENROAD) -log $(BUILD)/logs/4_1_cts.log flow/cts.tcl

$(BUILD)/5_1_global_route.odb: $(BUILD)/4_1_cts.odb $(call src,flow/global_route.tcl flow/wire_rc.tcl) $(BACKEND_COMMON)
	STAGE_INPUT=$< STAGE_OUTPUT=$@ $(OPENROAD) -log $(BUILD)/logs/5_1_global_route.log flow/global_route.tcl

$(BUILD)/5_2_detail_route.odb: $(BUILD)/5_1_global_route.odb $(call src,flow/detail_route.tcl) $(BACKEND_COMMON)
	STAGE_INPUT=$< STAGE_OUTPUT=$@ $(ROUTE_OPENROAD) -log $(BUILD)/logs/5_2_detail_route.log flow/detail_route.tcl

# The hold trim lists the hold buffers that the routed timing does not
# need, searching in sessions of one thread, HOLD_PARTS for each mode side
# by side (flow/hold_trim.sh). Its list does not depend on the count.
HOLD_PARTS = 6
$(BUILD)/5_2_hold_trim.txt: $(BUILD)/5_2_detail_route.odb $(call src,flow/hold_trim.sh flow/hold_surplus.tcl flow/hold_surplus.py flow/hold_removal.tcl flow/rvt.tcl $(SHIFT_SDC)) $(BACKEND_COMMON)
	PLATFORM_DIR=$(TECH) DONT_USE_CELLS="$(DONT_USE)" HOLD_PARTS=$(HOLD_PARTS) \
		sh flow/hold_trim.sh $< $@ $(BUILD)/hold_trim > $(BUILD)/logs/5_2_hold_trim.log 2>&1 || { tail -20 $(BUILD)/logs/5_2_hold_trim.log; exit 1; }
	@cat $(BUILD)/hold_trim/summary.txt

# The join's and the driver's own failures on bad input (CI).
.PHONY: hold-trim-cases hold-session-cases
hold-trim-cases:
	sh tests/cases/hold_trim/run.sh

# The sessions' own failures, on a hold buffer added to the placed database
# of CI's flow. It builds nothing: the database must exist.
hold-session-cases:
	PLATFORM_DIR=$(TECH) DONT_USE_CELLS="$(DONT_USE)" FUNC_SDC=$(FUNC_SDC) CASE_DB=$(CI_DB) \
		sh tests/cases/hold_trim/sessions.sh

# The ECO repair's global-route checks, FLW-0606 for the incremental route
# and FLW-0607 for the route of the whole netlist, each passing and failing
# on a small block of its own (CI, after make tech; without the platform
# every case fails).
.PHONY: eco-cases
eco-cases:
	PLATFORM_DIR=$(TECH) sh tests/cases/eco/run.sh

# The ECO is two stages: the repair, which first removes the hold trim's
# buffers and lists beside its database the nets to route again, and the
# route.
$(BUILD)/5_3_eco_repair.odb: $(BUILD)/5_2_detail_route.odb $(BUILD)/5_2_hold_trim.txt $(call src,flow/eco.tcl flow/eco_procs.tcl flow/wire_rc.tcl) $(BACKEND_COMMON)
	HOLD_TRIM=$(BUILD)/5_2_hold_trim.txt STAGE_INPUT=$< STAGE_OUTPUT=$@ $(ROUTE_OPENROAD) -log $(BUILD)/logs/5_3_eco_repair.log flow/eco.tcl

$(BUILD)/5_3_eco.odb: $(BUILD)/5_3_eco_repair.odb $(call src,flow/eco_route.tcl flow/eco_procs.tcl) $(BACKEND_COMMON)
	STAGE_INPUT=$< STAGE_OUTPUT=$@ $(ROUTE_OPENROAD) -log $(BUILD)/logs/5_3_eco.log flow/eco_route.tcl

# The last setup and slew misses are mended by LVT to SLVT swaps, which
# leave every wire in place.
$(BUILD)/5_5_vt_swap.odb: $(BUILD)/5_3_eco.odb $(call src,flow/vt_swap.tcl flow/rvt.tcl flow/eco_procs.tcl) $(BACKEND_COMMON)
	STAGE_INPUT=$< STAGE_OUTPUT=$@ $(OPENROAD) -log $(BUILD)/logs/5_5_vt_swap.log flow/vt_swap.tcl

# FINAL DATABASE AND GDS
# KLayout resolves the LEF paths of its technology file from the DEF's
# folder, so the file is written for that folder.
flow-final: $(FINAL)/final.odb
flow-gds: $(FINAL)/final.gds

# WIRE PATCH
# Router faults that routing again does not clear are mended by segments
# added by hand to their nets (flow/wire_patch.tcl); the patch names the
# shapes that it was drawn against and stops on any other route.
WIRE_PATCH ?= flow/wire_patch.txt
$(BUILD)/5_9_wire_patch.odb: $(BUILD)/5_5_vt_swap.odb $(call src,flow/wire_patch.tcl $(WIRE_PATCH))
	WIRE_PATCH=$(WIRE_PATCH) STAGE_INPUT=$< STAGE_OUTPUT=$@ openroad -threads 1 -no_init -exit -no_splash -log $(BUILD)/logs/5_9_wire_patch.log flow/wire_patch.tcl

$(FINAL)/final.odb: $(BUILD)/5_9_wire_patch.odb $(call src,flow/final.tcl flow/rvt.tcl) $(BACKEND_COMMON)
	@mkdir -p $(FINAL)
	STAGE_INPUT=$< STAGE_OUTPUT=$@ $(OPENROAD) -log $(BUILD)/logs/6_final.log flow/final.tcl

# The final stage writes these beside its database. The empty recipe makes
# make look at their dates again once the stage has run; without it, make
# kept the dates that it had read before, took the GDS for up to date and
# left the previous run's GDS in place (run F12's first sign-off).
$(FINAL)/final.v $(FINAL)/final.def $(FINAL)/parasitics/SS.spef $(FINAL)/parasitics/TT.spef $(FINAL)/parasitics/FF.spef: $(FINAL)/final.odb ;

$(FINAL)/klayout.lyt: $(TECH)/KLayout/asap7.lyt $(TECH)/.reduced $(call src,mk/backend.mk)
	@mkdir -p $(FINAL)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --reference-dir $(FINAL) \
		--lef-files $(TECH)/lef/asap7_tech_1x_201209.lef $(TECH)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
		$(TECH)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(TECH)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
		$(TECH)/lef/fakeram7_64x256.lef $(TECH)/lef/fakeram7_64x28.lef

# The macros have no GDS in the kit and stay empty cells.
$(FINAL)/final.gds: $(FINAL)/final.def $(FINAL)/klayout.lyt
	cd $(FINAL) && GDS_ALLOW_EMPTY='fakeram7_.*' klayout -zz -rd design_name=mahseer_are -rd in_def=final.def \
		-rd in_files="$(abspath $(TECH))/gds/asap7sc7p5t_28_L_220121a.gds $(abspath $(TECH))/gds/asap7sc7p5t_28_SL_220121a.gds $(abspath $(TECH))/gds/asap7sc7p5t_28_R_220121a.gds" \
		-rd seal_file= -rd out_file=final.gds -rd tech_file=klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(abspath $(BUILD))/logs/6_gds.log 2>&1 || { cat $(abspath $(BUILD))/logs/6_gds.log; exit 1; }
	@grep -E 'WARNING|ERROR' $(BUILD)/logs/6_gds.log || true
	@! grep -Ei 'error|not found|could not' $(BUILD)/logs/6_gds.log

# HAND-OFF VIEWS
# Every view is written from the final database, names the run (VIEW_RUN)
# and the commit that wrote it, and is read back once. The models and the
# abstract take one session for each corner, the shift constraints one more.
VIEW_RUN ?= unnamed
VIEW_COMMIT := $(shell git describe --always --dirty --abbrev=7 2>/dev/null || echo unknown)
VIEW_STAMP = run $(VIEW_RUN), commit $(VIEW_COMMIT)
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift
READBACK = $(VIEWS)/readback

VIEW_FILES = $(VIEWS)/mahseer_are.odb $(VIEWS)/mahseer_are.gds $(VIEWS)/mahseer_are.v $(VIEWS)/mahseer_are.lef \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/mahseer_are_$(corner).spef $(VIEWS)/mahseer_are_$(corner).lib) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS)/mahseer_are_$(mode).sdc)
VIEW_READBACKS = $(addprefix $(READBACK)/,database.pass gds.pass netlist.pass lef.pass \
	$(foreach corner,$(VIEW_CORNERS),spef_$(corner).pass liberty_$(corner).pass) \
	$(foreach mode,$(VIEW_MODES),sdc_$(mode).pass))

.PHONY: views-cases

views: $(VIEWS)/README $(VIEW_READBACKS)

VIEW_SESSION = STAGE_INPUT=$(FINAL)/final.odb VIEW_OUTPUT=$(VIEWS) VIEW_RUN="$(VIEW_RUN)" VIEW_COMMIT=$(VIEW_COMMIT) \
	PLATFORM_DIR=$(TECH) THREADS=$(THREADS) openroad -threads $(THREADS) -no_init -exit -no_splash

$(VIEWS)/mahseer_are_%.lib: $(FINAL)/final.odb $(FINAL)/parasitics/%.spef $(call src,flow/views.tcl $(FUNC_SDC) constraints/mahseer_are.sdc)
	@mkdir -p $(VIEWS) $(BUILD)/logs
	VIEW_CORNER=$* VIEW_MODE=func VIEW_SDC=$(FUNC_SDC) VIEW_SPEF=$(FINAL)/parasitics/$*.spef \
		$(VIEW_SESSION) -log $(BUILD)/logs/7_views_$*.log flow/views.tcl

$(VIEWS)/mahseer_are.lef $(VIEWS)/mahseer_are.odb $(VIEWS)/mahseer_are_func.sdc: $(VIEWS)/mahseer_are_TT.lib ;

$(VIEWS)/mahseer_are_shift.sdc: $(FINAL)/final.odb $(FINAL)/parasitics/TT.spef $(call src,flow/views.tcl $(SHIFT_SDC) constraints/mahseer_are.sdc)
	@mkdir -p $(VIEWS) $(BUILD)/logs
	VIEW_CORNER=TT VIEW_MODE=shift VIEW_SDC=$(SHIFT_SDC) VIEW_SPEF=$(FINAL)/parasitics/TT.spef \
		$(VIEW_SESSION) -log $(BUILD)/logs/7_views_shift.log flow/views.tcl

$(VIEWS)/mahseer_are.gds: $(FINAL)/final.gds $(call src,scripts/views/stamp_gds.py)
	@mkdir -p $(VIEWS)
	$(PYTHON_EXE) scripts/views/stamp_gds.py $< $@ "mahseer_are $(VIEW_STAMP)"

$(VIEWS)/mahseer_are.v: $(FINAL)/final.v
	@mkdir -p $(VIEWS)
	{ echo "// mahseer_are netlist, $(VIEW_STAMP)"; cat $<; } > $@

# The comment goes after the first line, which must name the SPEF standard.
$(VIEWS)/mahseer_are_%.spef: $(FINAL)/parasitics/%.spef
	@mkdir -p $(VIEWS)
	{ head -n 1 $<; echo "// mahseer_are at $*, $(VIEW_STAMP)"; tail -n +2 $<; } > $@

$(VIEWS)/README: $(VIEW_FILES) $(call src,scripts/views/record.tcl)
	tclsh scripts/views/record.tcl $(VIEWS) "$(VIEW_RUN)" $(VIEW_COMMIT)

# CLOCK ARRIVALS
# The insertion delays and mean arrivals that the integration notes give,
# one session a corner, from the final database and its parasitics.
.PHONY: clock-arrivals
clock-arrivals: $(foreach corner,$(VIEW_CORNERS),$(FINAL)/clock_arrivals_$(corner).txt)
	cat $^

$(FINAL)/clock_arrivals_%.txt: $(FINAL)/final.odb $(FINAL)/parasitics/%.spef $(call src,scripts/views/clock_arrivals.tcl $(FUNC_SDC) constraints/mahseer_are.sdc)
	VIEW_CORNER=$* VIEW_DB=$(FINAL)/final.odb VIEW_SPEF=$(FINAL)/parasitics/$*.spef VIEW_SDC=$(FUNC_SDC) \
		PLATFORM_DIR=$(TECH) THREADS=$(THREADS) openroad -threads $(THREADS) -no_init -exit -no_splash \
		scripts/views/clock_arrivals.tcl > $@.log 2>&1 || { cat $@.log; exit 1; }
	grep '^ARRIVAL' $@.log > $@

# HOLD BUFFERS
# The hold buffers of one stage's database, by what each drives, as the
# closure record gives them: make hold-buffers HOLD_DB=build/flow/4_1_cts.odb.
# It builds nothing: the database must exist.
HOLD_DB ?= $(FINAL)/final.odb
.PHONY: hold-buffers
hold-buffers:
	VIEW_DB=$(HOLD_DB) openroad -threads $(THREADS) -no_init -exit -no_splash scripts/views/hold_buffers.tcl \
		> $(BUILD)/hold_buffers.log 2>&1 || { cat $(BUILD)/hold_buffers.log; exit 1; }
	grep '^HOLD_BUFFERS' $(BUILD)/hold_buffers.log

# READ-BACKS
# A read-back keeps its stamp only when it passes, so that one that fails
# or cannot run stops the target. The models are written without derates
# and held against the block's own timing without them, so setup and hold
# come from the same timer and data and must agree to 1 ps. The output
# tables take the port wire as a lumped capacitance and lose the wire's
# resistance, up to 7.2 ps on run F1, so clock-to-output has 10 ps: below
# the 25 ps of a driving cell counted into the arcs and far below the step
# between corners.
VIEW_OUTLINE = 174.96 259.2
VIEW_PINS = west:M4:348 east:M4:580 south:M5:121
VIEW_STRAPS = VDD:M7:80 VSS:M7:60
VIEW_LAYERS = M1 M2 M3 M4 M5 M6 M7
VIEW_COMPARE_PINS = rx_upd_grad[0] rx_cpl_tag[0] drn_rsp_data[0] cfg_wdata[0]
VIEW_CHECK_TOLERANCE = 1
VIEW_OUTPUT_TOLERANCE = 10

VIEW_TECH_LEF = $(TECH)/lef/asap7_tech_1x_201209.lef
LAYOUT_READBACK = VIEW_STAMP="$(VIEW_STAMP)" VIEW_OUTLINE="$(VIEW_OUTLINE)" VIEW_PINS="$(VIEW_PINS)" \
	VIEW_STRAPS="$(VIEW_STRAPS)" VIEW_LAYERS="$(VIEW_LAYERS)" $(CHECK_OPENROAD) scripts/views/layout_readback.tcl
VIEW_STA = PLATFORM_DIR=$(TECH) sta -threads $(THREADS) -no_init -no_splash -exit
NETLIST_READBACK = VIEW_NETLIST=$(VIEWS)/mahseer_are.v VIEW_STAMP="$(VIEW_STAMP)" $(VIEW_STA) scripts/views/netlist_readback.tcl
LIBERTY_COMPARE = VIEW_PINS="$(VIEW_COMPARE_PINS)" VIEW_STAMP="$(VIEW_STAMP)" VIEW_CHECK_TOLERANCE=$(VIEW_CHECK_TOLERANCE) \
	VIEW_OUTPUT_TOLERANCE=$(VIEW_OUTPUT_TOLERANCE) $(VIEW_STA) scripts/views/liberty_compare.tcl

# $(call readback,COMMAND,NAME): the command's log, its verdict, and the stamp on a pass.
define readback
	@mkdir -p $(READBACK)
	@$(1) > $(READBACK)/$(2).log 2>&1; status=$$?; \
		grep -E 'PASS|FAIL' $(READBACK)/$(2).log || tail -n 5 $(READBACK)/$(2).log; \
		test $$status -eq 0 && grep -q 'PASS' $(READBACK)/$(2).log && ! grep -q 'FAIL' $(READBACK)/$(2).log
	@touch $(READBACK)/$(2).pass
endef

$(READBACK)/database.pass: $(VIEWS)/mahseer_are.odb $(call src,scripts/views/layout_readback.tcl)
	$(call readback,VIEW_DB=$< $(LAYOUT_READBACK),database)

$(READBACK)/lef.pass: $(VIEWS)/mahseer_are.lef $(call src,scripts/views/layout_readback.tcl)
	$(call readback,VIEW_LEF=$< VIEW_TECH_LEF=$(VIEW_TECH_LEF) $(LAYOUT_READBACK),lef)

$(READBACK)/gds.pass: $(VIEWS)/mahseer_are.gds $(call src,scripts/checks/gds_layers.py)
	$(call readback,$(PYTHON_EXE) scripts/checks/gds_layers.py $< $(TECH)/KLayout/asap7.lyt $(KIT_LYT),gds)

$(READBACK)/netlist.pass: $(VIEWS)/mahseer_are.v $(BUILD)/reports/scan_chains_ordered.txt
	$(call readback,PLATFORM_DIR=$(TECH) tclsh scripts/scan_shift/scan_shift.tcl $< $(BUILD)/reports/scan_chains_ordered.txt $(READBACK)/scan_shift,netlist)

$(READBACK)/spef_%.pass: $(VIEWS)/mahseer_are_%.spef $(VIEWS)/mahseer_are.v $(call src,scripts/views/netlist_readback.tcl)
	$(call readback,VIEW_CORNER=$* VIEW_SPEF=$< $(NETLIST_READBACK),spef_$*)

# OpenSTA passes no clock edge through a clock gate whose SE is held at 1,
# so in shift mode the registers behind the gates, and the scan outputs they
# drive, are untimed in it. Sign-off times them itself.
$(READBACK)/sdc_func.pass: VIEW_UNTIMED_SETTING =
$(READBACK)/sdc_shift.pass: VIEW_UNTIMED_SETTING = VIEW_UNTIMED=1

$(READBACK)/sdc_%.pass: $(VIEWS)/mahseer_are_%.sdc $(VIEWS)/mahseer_are.v $(call src,scripts/views/netlist_readback.tcl)
	$(call readback,VIEW_CORNER=TT VIEW_MODE=$* VIEW_SDC=$< $(VIEW_UNTIMED_SETTING) $(NETLIST_READBACK),sdc_$*)

# The block's own timing at each corner, against which the model is held.
.PRECIOUS: $(READBACK)/block_%.txt

$(READBACK)/block_%.txt: $(VIEWS)/mahseer_are.odb $(VIEWS)/mahseer_are_%.spef $(call src,scripts/views/block_timing.tcl $(FUNC_SDC) constraints/mahseer_are.sdc)
	@mkdir -p $(READBACK)
	VIEW_CORNER=$* VIEW_DB=$(VIEWS)/mahseer_are.odb VIEW_SPEF=$(VIEWS)/mahseer_are_$*.spef VIEW_SDC=$(FUNC_SDC) \
		VIEW_PINS="$(VIEW_COMPARE_PINS)" VIEW_FIGURES=$@.part PLATFORM_DIR=$(TECH) THREADS=$(THREADS) \
		openroad -threads $(THREADS) -no_init -exit -no_splash -log $(READBACK)/block_$*.log scripts/views/block_timing.tcl
	mv $@.part $@

$(READBACK)/liberty_%.pass: $(VIEWS)/mahseer_are_%.lib $(READBACK)/block_%.txt $(call src,scripts/views/liberty_compare.tcl)
	$(call readback,VIEW_CORNER=$* VIEW_LIB=$< VIEW_FIGURES=$(READBACK)/block_$*.txt VIEW_WORK=$(READBACK) \
		VIEW_TABLE=$(READBACK)/liberty_$*.txt $(LIBERTY_COMPARE),liberty_$*)

# BAD VIEWS
# Each read-back must fail on a view with one planted fault, with the FAIL
# line of that fault. The GDS and netlist checks have theirs in
# signoff-own-cases.
CASES = $(VIEWS)/cases

views-cases: $(VIEW_FILES) $(READBACK)/block_SS.txt
	@mkdir -p $(CASES)
	VIEW_DB=$(FINAL)/final.odb $(EXPECT_FAIL) 'FAIL db_readback: .* names no run' $(LAYOUT_READBACK)
	tclsh tests/cases/views/cover_pin.tcl $(VIEWS)/mahseer_are.lef $(CASES)/covered_pin.lef
	VIEW_LEF=$(CASES)/covered_pin.lef VIEW_TECH_LEF=$(VIEW_TECH_LEF) \
		$(EXPECT_FAIL) 'FAIL lef_readback: 1 signal pins have an obstruction on their access' $(LAYOUT_READBACK)
	tclsh tests/cases/views/spef_net.tcl $(VIEWS)/mahseer_are_TT.spef $(CASES)/renamed_net.spef
	VIEW_CORNER=TT VIEW_SPEF=$(CASES)/renamed_net.spef \
		$(EXPECT_FAIL) 'FAIL spef_readback TT: [0-9]+ warnings from read_spef' $(NETLIST_READBACK)
	tclsh tests/cases/views/sdc_pin.tcl $(VIEWS)/mahseer_are_func.sdc $(CASES)/missing_register.sdc
	VIEW_CORNER=TT VIEW_MODE=func VIEW_SDC=$(CASES)/missing_register.sdc \
		$(EXPECT_FAIL) 'FAIL sdc_readback func: read_sdc .* stopped: .* not found' $(NETLIST_READBACK)
	tclsh tests/cases/views/liberty_arc.tcl shift $(VIEWS)/mahseer_are_SS.lib $(CASES)/shifted_arc.lib
	VIEW_CORNER=SS VIEW_LIB=$(CASES)/shifted_arc.lib VIEW_FIGURES=$(READBACK)/block_SS.txt VIEW_WORK=$(CASES) \
		VIEW_TABLE=$(CASES)/shifted_arc.txt $(EXPECT_FAIL) 'FAIL liberty_compare SS: 1 of [0-9]+ arcs differ' $(LIBERTY_COMPARE)
	tclsh tests/cases/views/liberty_arc.tcl drop $(VIEWS)/mahseer_are_SS.lib $(CASES)/dropped_arc.lib
	VIEW_CORNER=SS VIEW_LIB=$(CASES)/dropped_arc.lib VIEW_FIGURES=$(READBACK)/block_SS.txt VIEW_WORK=$(CASES) \
		VIEW_TABLE=$(CASES)/dropped_arc.txt $(EXPECT_FAIL) 'FAIL liberty_compare SS: 1 of [0-9]+ arcs of the block are missing' \
		$(LIBERTY_COMPARE)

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
	CASE_INPUT=$(FINAL)/final.odb CASE_OUTPUT=$(CHECKS)/m7_pad.odb \
		$(CHECK_OPENROAD) -log $(CHECKS)/pad_case.log tests/cases/checks/m7_pad.tcl
	CHECK_DB=$(CHECKS)/m7_pad.odb CHECK_NOTES=$(INTEGRATION_NOTES) $(EXPECT_FAIL) 'FAIL m7_straps: .* wider than 0.640 um' \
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
