# FLOW (OpenROAD-flow-scripts, asap7 without SLVT)

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
NUM_CORES := 8
# Detailed routing runs in one session, step by step (flow/route.tcl), with clips of
# ROUTE_CLIP_SIZE global-route cells, to ROUTE_ITERATIONS steps or until no marker is left. With
# the router's own clips of 7 it held about 47 GB at any thread count, nearly all of it shared
# (run R17); with 14 it peaked at 33.8 GB at 8 threads, with no sweep slower (R28). At 14 threads,
# which leave one core to the rest of the machine, it took 55 min against 115 and peaked at
# 37.6 GB, and the ECO's routing 21.5 min against 52, each with the same markers at every step
# (R31, R32). Counts are fixed, since the router's result may depend on them.
ROUTE_CORES := 14
ROUTE_CLIP_SIZE := 14
export ROUTE_CLIP_SIZE
ROUTE_ITERATIONS ?= 64
# Creating this file cuts the second pass, or the ECO's routing, after its current step.
ROUTE_STOP_FILE := $(abspath build/flow/route.stop)
export ROUTE_STOP_FILE
BUILD := build
FLOW := $(BUILD)/flow
STAMPS := $(FLOW)/stamps
PLATFORM_DIR := $(BUILD)/platform/asap7
RESULTS := $(FLOW)/results/asap7/dbf/base
DESIGN_JSON := design.json

design_list = $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(DESIGN_JSON) $(1)))
RTL_FILES ?= $(call design_list,files)
RTL_INCLUDES ?= $(call design_list,inc)

# Yosys maps plain flops to DFFHQx4, which has no scan twin, so it is barred and flops map to
# DFFHQN for the swap to SDFH. Scan flops and clock gates may be resized after synthesis.
DONT_USE_SYNTH := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFL* DFFL* DFFASRHQN*

# Each call of the flow appends its target, wall time and peak memory to stage_times.txt. The
# flow runs one job at a time even under make -j, since a call may name several steps in order
# and a free job slot would start them side by side.
STAGE_TIMES = $(abspath $(FLOW))/stage_times.txt
ORFS = /usr/bin/time -a -o $(STAGE_TIMES) -f "$(notdir $@) %e s %M KB" \
    $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(FLOW)) NUM_CORES=$(NUM_CORES) \
    VERILOG_FILES="$(abspath $(RTL_FILES))" VERILOG_INCLUDE_DIRS="$(abspath $(RTL_INCLUDES))"

SYNTH_INPUTS := $(RTL_FILES) $(wildcard $(DESIGN_JSON)) flow/config.mk flow/synth.mk
FLOORPLAN_INPUTS := flow/config.mk flow/floorplan.mk flow/pre_floorplan.tcl flow/scan_swap.tcl flow/outline.tcl \
    flow/pins.tcl flow/macros.tcl flow/pdn.tcl flow/checks.tcl flow/post_pdn.tcl
PLACE_INPUTS := flow/config.mk flow/place.mk flow/pre_global_place.tcl flow/scan_stitch.tcl flow/scan_ports.tcl \
    flow/post_detail_place.tcl flow/report_place.tcl
CTS_INPUTS := flow/config.mk flow/cts.mk flow/pre_cts.tcl flow/post_cts.tcl flow/scan_reorder.tcl flow/scan_ports.tcl \
    flow/shift_hold.tcl flow/report_stage.tcl \
    constraints/func.sdc constraints/shift.sdc
GRT_INPUTS := flow/config.mk flow/route.mk flow/fastroute.tcl flow/pre_global_route.tcl flow/post_global_route.tcl
ROUTE_INPUTS := flow/config.mk flow/route.mk flow/pre_detail_route.tcl flow/route.tcl flow/route_steps.tcl
ECO_INPUTS := flow/config.mk flow/route.mk flow/eco.tcl flow/eco_extract.tcl flow/eco_route.tcl flow/eco_unblock.tcl flow/eco_record.tcl flow/route_steps.tcl flow/fastroute.tcl constraints/func.sdc
PORT_HOLD_INPUTS := flow/config.mk flow/route.mk flow/cts.mk flow/port_hold.tcl flow/port_hold_route.tcl flow/eco_extract.tcl \
    flow/eco_record.tcl flow/route_steps.tcl flow/fastroute.tcl constraints/func.sdc
FINISH_INPUTS := flow/config.mk flow/route.mk flow/final_report.tcl

.PHONY: platform synth floorplan place cts grt grt-screens route eco port-hold finish views views-check test-views-check place-image final-image check-floorplan \
    test-check-floorplan test-check-floorplan-routed test-platform early FORCE

platform: $(PLATFORM_DIR)/.done
synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(FLOW)/placed.odb
cts: $(FLOW)/cts.odb
grt: $(FLOW)/grt.odb
route: $(FLOW)/routed.odb
eco: $(FLOW)/eco.odb
port-hold: $(FLOW)/port_hold.odb
finish: $(RESULTS)/6_final.gds

# A stamp is rewritten only when the content of its stage's inputs changes, so a stage runs again only then.
$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(INPUTS_$*)); echo '$(SETTINGS_$*)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

INPUTS_platform := flow/setup_platform.sh
INPUTS_synth = $(SYNTH_INPUTS)
SETTINGS_synth = $(DONT_USE_SYNTH)
INPUTS_floorplan = $(FLOORPLAN_INPUTS) constraints/func.sdc
SETTINGS_floorplan = $(DONT_USE)
INPUTS_place = $(PLACE_INPUTS)
SETTINGS_place = $(DONT_USE)
INPUTS_cts = $(CTS_INPUTS)
SETTINGS_cts = $(DONT_USE)
INPUTS_grt = $(GRT_INPUTS)
SETTINGS_grt = $(DONT_USE)
INPUTS_route = $(ROUTE_INPUTS)
SETTINGS_route = $(ROUTE_CORES) $(ROUTE_ITERATIONS) $(ROUTE_CLIP_SIZE)
INPUTS_eco = $(ECO_INPUTS)
SETTINGS_eco = $(ROUTE_CORES) $(ROUTE_ITERATIONS) $(ROUTE_CLIP_SIZE) $(DONT_USE)
INPUTS_port_hold = $(PORT_HOLD_INPUTS)
SETTINGS_port_hold = $(ROUTE_CORES) $(ROUTE_ITERATIONS) $(ROUTE_CLIP_SIZE) $(DONT_USE)
INPUTS_finish = $(FINISH_INPUTS)

$(PLATFORM_DIR)/.done: $(STAMPS)/platform.sum
	flow/setup_platform.sh $(PLATFORM_DIR)
	touch $@

$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sum $(PLATFORM_DIR)/.done
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL; $(DESIGN_JSON) is missing and RTL_FILES is unset" >&2; exit 1; }
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_SYNTH)" do-yosys-canonicalize do-yosys do-1_synth

# The flow reads the SDC from its results folder, so a change of constraints starts at the floorplan.
$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sum
	cp constraints/func.sdc $(RESULTS)/1_synth.sdc
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-floorplan

$(FLOW)/placed.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sum
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-place
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" RUN_SCRIPT=$(abspath flow/report_place.tcl) RUN_LOG_NAME_STEM=3_report run
	cp $(RESULTS)/3_place.odb $@

# Each stage after placement writes its database under a name of its own, and a report in each mode.
stage_report = $(ORFS) DONT_USE_CELLS="$(DONT_USE)" RUN_SCRIPT=$(abspath flow/report_stage.tcl) RUN_LOG_NAME_STEM=$(1)_$(2)_report \
    DBF_REPORT_DB=$(3) DBF_REPORT_NAME=$(1)_$(2) DBF_REPORT_SDC=$(abspath constraints/$(2).sdc) DBF_REPORT_PARASITICS=$(4) run

$(FLOW)/cts.odb: $(FLOW)/placed.odb $(STAMPS)/cts.sum
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-4_1_cts
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" RUN_SCRIPT=$(abspath flow/shift_hold.tcl) RUN_LOG_NAME_STEM=4_2_shift_hold run
	cp $(RESULTS)/4_2_shift_hold.odb $(RESULTS)/4_cts.odb
	$(call stage_report,4_cts,func,4_cts.odb,placement)
	$(call stage_report,4_cts,shift,4_cts.odb,placement)
	cp $(RESULTS)/4_cts.odb $@

$(FLOW)/grt.odb: $(FLOW)/cts.odb $(STAMPS)/grt.sum
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-5_1_grt
	$(call stage_report,5_1_grt,func,5_1_grt.odb,global_routing)
	$(call stage_report,5_1_grt,shift,5_1_grt.odb,global_routing)
	cp $(RESULTS)/5_1_grt.odb $@

# Screens of the global route, run by hand: clock-pin slew at TT from the global route's
# parasitics, and the static drop with the specification's macro power. Their verdicts are in
# screens.txt. They gate nothing, so the flow does not run them.
grt-screens:
	@mkdir -p $(FLOW)/reports
	-CLOCK_DB=$(RESULTS)/5_1_grt.odb CLOCK_SPEF=$(firstword $(wildcard $(RESULTS)/5_1_grt*.spef) missing.spef) \
	    CLOCK_REPORT=$(FLOW)/reports/clock_leaves_grt.txt openroad -exit -no_init -threads $(NUM_CORES) scripts/clock_leaves.tcl \
	    > $(FLOW)/clock_leaves_grt.log 2>&1; echo "clock_leaves $$?" > $(FLOW)/reports/screens.txt
	-IR_DB=$(RESULTS)/5_1_grt.odb IR_OUT=$(FLOW)/reports/ir_grt openroad -exit -no_init -threads $(NUM_CORES) \
	    scripts/ir_estimate.tcl > $(FLOW)/ir_estimate_grt.log 2>&1; echo "ir_estimate $$?" >> $(FLOW)/reports/screens.txt
	@grep -h "^clock_leaves:\|^ir_estimate:" $(FLOW)/reports/clock_leaves_grt.txt $(FLOW)/ir_estimate_grt.log || true
	@cat $(FLOW)/reports/screens.txt

$(FLOW)/routed.odb: $(FLOW)/grt.odb $(STAMPS)/route.sum
	rm -f $(ROUTE_STOP_FILE)
	cp $(FLOW)/grt.odb $(RESULTS)/5_1_grt.odb
	$(ORFS) NUM_CORES=$(ROUTE_CORES) DETAILED_ROUTE_END_ITERATION=$(ROUTE_ITERATIONS) DONT_USE_CELLS="$(DONT_USE)" \
	    RUN_SCRIPT=$(abspath flow/route.tcl) RUN_LOG_NAME_STEM=5_2_route run
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.odb $@

# The ECO repairs timing and slew on the routed database from its own extraction, routes the
# changed nets again in a session of its own and writes its record (eco.rpt: slack at both
# corners before and after, cells added and resized, nets routed again). The router can stop on
# a pin without an access point (DRT-1231) on a net that the ECO did not touch; that net's wire
# is then cleared and routing starts again, up to four attempts. The GDS is made from its
# database.
eco_extract = $(ORFS) NUM_CORES=$(ROUTE_CORES) DONT_USE_CELLS="$(DONT_USE)" RUN_SCRIPT=$(abspath flow/eco_extract.tcl) \
    RUN_LOG_NAME_STEM=5_4_eco_extract_$(2) DBF_ECO_DB=$(1) DBF_ECO_LABEL=$(2) run

$(FLOW)/eco.odb: $(FLOW)/routed.odb $(STAMPS)/eco.sum
	rm -f $(ROUTE_STOP_FILE)
	cp $(FLOW)/routed.odb $(RESULTS)/5_route.odb
	$(call eco_extract,5_route.odb,before)
	$(ORFS) NUM_CORES=$(ROUTE_CORES) DONT_USE_CELLS="$(DONT_USE)" RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco run
	rm -f $(RESULTS)/5_4_eco.odb
	for attempt in 1 2 3 4; do \
	    $(ORFS) NUM_CORES=$(ROUTE_CORES) DETAILED_ROUTE_END_ITERATION=$(ROUTE_ITERATIONS) DONT_USE_CELLS="$(DONT_USE)" \
	        RUN_SCRIPT=$(abspath flow/eco_route.tcl) RUN_LOG_NAME_STEM=5_4_eco_route run && break; \
	    $(ORFS) DONT_USE_CELLS="$(DONT_USE)" RUN_SCRIPT=$(abspath flow/eco_unblock.tcl) \
	        RUN_LOG_NAME_STEM=5_4_eco_unblock_$$attempt run || exit 1; \
	done
	test -f $(RESULTS)/5_4_eco.odb
	$(call eco_extract,5_4_eco.odb,after)
	cp $(RESULTS)/5_4_eco.odb $@

# Input-port hold at FF, judged as sign-off judges it (flow/port_hold.tcl): the fast corner
# alone, the ECO's extraction read before the SDC. Register inputs reached from an input port
# with less than the hold margin get a buffer beside them; their nets are routed again, with the
# ECO's unblocking of DRT-1231 stops, extracted, and checked in the same way (record:
# port_hold.rpt). The GDS is made from its database.
port_hold_run = $(ORFS) CORNERS=fast DONT_USE_CELLS="$(DONT_USE)" RUN_SCRIPT=$(abspath flow/$(1).tcl) \
    RUN_LOG_NAME_STEM=$(3) DBF_PORT_HOLD_STEP=$(2) run

$(FLOW)/port_hold.odb: $(FLOW)/eco.odb $(STAMPS)/port_hold.sum
	rm -f $(ROUTE_STOP_FILE)
	cp $(FLOW)/eco.odb $(RESULTS)/5_4_eco.odb
	$(call port_hold_run,port_hold,edit,5_5_port_hold_edit)
	rm -f $(RESULTS)/5_5_port_hold.odb
	for attempt in 1 2 3 4; do \
	    $(call port_hold_run,port_hold_route,route,5_5_port_hold_route) NUM_CORES=$(ROUTE_CORES) \
	        DETAILED_ROUTE_END_ITERATION=$(ROUTE_ITERATIONS) && break; \
	    $(call port_hold_run,port_hold_route,unblock,5_5_port_hold_unblock_$$attempt) || exit 1; \
	done
	test -f $(RESULTS)/5_5_port_hold.odb
	$(call eco_extract,5_5_port_hold.odb,port_hold)
	$(call port_hold_run,port_hold,check,5_5_port_hold_check)
	cp $(RESULTS)/5_5_port_hold.odb $@

# The final database's timing is judged by sign-off in both modes, so no stage report is written.
$(RESULTS)/6_final.gds: $(FLOW)/port_hold.odb $(STAMPS)/finish.sum
	cp $(FLOW)/port_hold.odb $(RESULTS)/5_route.odb
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-6_1_fill do-6_1_fill.sdc do-6_final.sdc
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" RUN_SCRIPT=$(abspath flow/final_report.tcl) RUN_LOG_NAME_STEM=6_report run
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-gds

# HAND-OFF VIEWS
VIEWS := $(BUILD)/views
view_session = $(ORFS) CORNERS=$(1) RUN_SCRIPT=$(abspath flow/write_views.tcl) RUN_LOG_NAME_STEM=7_views_$(2)_$(1) \
    DBF_VIEW_MODE=$(2) DBF_VIEW_SDC=$(abspath constraints/$(2).sdc) DBF_VIEWS_DIR=$(abspath $(VIEWS)) run

views: $(RESULTS)/6_final.gds
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	$(call view_session,slow,func)
	$(call view_session,fast,func)
	$(call view_session,slow,shift)
	$(call view_session,fast,shift)
	cp $(RESULTS)/6_final.gds $(VIEWS)/dbf.gds
	cp $(RESULTS)/6_final.v $(VIEWS)/dbf.v
	cp $(RESULTS)/6_final.spef $(VIEWS)/dbf.spef
	cd $(VIEWS) && ls -l dbf.gds dbf.lef dbf.v dbf.spef dbf_slow_min.lib dbf_slow_max.lib dbf_fast_min.lib dbf_fast_max.lib \
	    dbf_shift_slow_min.lib dbf_shift_slow_max.lib dbf_shift_fast_min.lib dbf_shift_fast_max.lib \
	    dbf_func_slow.sdc dbf_func_fast.sdc dbf_shift_slow.sdc dbf_shift_fast.sdc

# The abstract and the func models are read in OpenROAD under a two-copy wrapper, the GDS in
# KLayout against the abstract, and each model in OpenSTA against the block's own timing, on
# whatever is in build/views. Neither target builds the views.
views-check:
	scripts/views/run.sh --views $(VIEWS)

# Each read-back check must fail on bad copies of the views.
test-views-check:
	scripts/views/run.sh --views $(VIEWS) --self-test

IMAGE_LEFS := $(addprefix $(abspath $(PLATFORM_DIR))/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
    asap7sc7p5t_28_L_1x_220121a.lef fakeram_256x128.lef fakeram_256x64.lef)

place-image: $(FLOW)/placed.odb
	DEF_SOURCE=$(FLOW)/placed.odb DEF_RESULT=$(FLOW)/placed.def openroad -exit -no_init flow/write_def.tcl
	klayout -zz -r flow/layout_image.py -rd lefs="$(IMAGE_LEFS)" -rd design=$(FLOW)/placed.def -rd image=runs/place.png

final-image: $(RESULTS)/6_final.gds
	klayout -zz -r flow/layout_image.py -rd lefs="$(IMAGE_LEFS)" -rd design=$(RESULTS)/6_final.def -rd image=runs/route.png \
	    -rd style=final

# CI judges the database of global placement, with the chains stitched but before legalisation.
PLACED_DB := $(FLOW)/placed.odb
FLOORPLAN_STAGE := placed

$(FLOW)/placed_global.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sum
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(RESULTS)/3_3_place_gp.odb $@

check-floorplan: $(PLACED_DB)
	FLOORPLAN_STAGE=$(FLOORPLAN_STAGE) FLOORPLAN_DB=$(PLACED_DB) openroad -exit -no_init scripts/check_floorplan.tcl

# The floorplan check must fail on a moved macro, a long M6 strap over a macro, missing M6
# joints over a macro, an ungated scan_out and a signal layer above M7.
test-check-floorplan: $(PLACED_DB)
	rm -rf $(BUILD)/test/floorplan && mkdir -p $(BUILD)/test/floorplan/settings
	BREAK_SOURCE=$(PLACED_DB) BREAK_RESULT=$(BUILD)/test/floorplan/moved_macro.odb \
	    openroad -exit -no_init flow/break_floorplan.tcl
	FLOORPLAN_STAGE=$(FLOORPLAN_STAGE) FLOORPLAN_DB=$(BUILD)/test/floorplan/moved_macro.odb \
	    openroad -exit -no_init scripts/check_floorplan.tcl > $(BUILD)/test/floorplan/moved_macro.log; test $$? -eq 1
	grep "FAIL, .*luma_bank0.* are not in one column" $(BUILD)/test/floorplan/moved_macro.log
	grep "FAIL, VDD M6 shape at .* lies over a macro and reaches beyond it" $(BUILD)/test/floorplan/moved_macro.log
	grep "FAIL, VSS has no M6 joint over the macro at" $(BUILD)/test/floorplan/moved_macro.log
	grep "FAIL, scan_out\[0\] is not gated by scan_en" $(BUILD)/test/floorplan/moved_macro.log
	cp flow/*.mk $(BUILD)/test/floorplan/settings/
	sed -i 's/^export MAX_ROUTING_LAYER = .*/export MAX_ROUTING_LAYER = M8/' $(BUILD)/test/floorplan/settings/config.mk
	FLOORPLAN_STAGE=$(FLOORPLAN_STAGE) FLOW_SETTINGS=$(BUILD)/test/floorplan/settings FLOORPLAN_DB=$(PLACED_DB) \
	    openroad -exit -no_init scripts/check_floorplan.tcl > $(BUILD)/test/floorplan/top_layer.log; test $$? -eq 1
	grep "FAIL, signals end on M8, not M7" $(BUILD)/test/floorplan/top_layer.log

# On a routed database it must fail when the top signal layer is lowered to M6, naming a net
# routed on M7.
test-check-floorplan-routed: $(RESULTS)/6_final.odb
	rm -rf $(BUILD)/test/floorplan_routed && mkdir -p $(BUILD)/test/floorplan_routed/settings
	cp flow/*.mk $(BUILD)/test/floorplan_routed/settings/
	sed -i 's/^export MAX_ROUTING_LAYER = .*/export MAX_ROUTING_LAYER = M6/' $(BUILD)/test/floorplan_routed/settings/config.mk
	sed 's/^top_layer = .*/top_layer = "M6"/' signoff/dbf.limits.toml > $(BUILD)/test/floorplan_routed/limits.toml
	FLOW_SETTINGS=$(BUILD)/test/floorplan_routed/settings FLOORPLAN_LIMITS=$(BUILD)/test/floorplan_routed/limits.toml \
	    FLOORPLAN_DB=$(RESULTS)/6_final.odb openroad -exit -no_init scripts/check_floorplan.tcl \
	    > $(BUILD)/test/floorplan_routed/top_layer.log; test $$? -eq 1
	grep "FAIL, net .* is routed on M7" $(BUILD)/test/floorplan_routed/top_layer.log

test-platform: $(PLATFORM_DIR)/.done
	rm -rf $(BUILD)/test/platform && mkdir -p $(BUILD)/test && cp -r $(PLATFORM_DIR) $(BUILD)/test/platform
	cp $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz $(BUILD)/test/platform/lib/NLDM/
	! flow/setup_platform.sh --check $(BUILD)/test/platform

early: $(PLACED_DB)
	signoff run signoff/dbf.toml --early $(PLACED_DB)

FORCE:

# OTHER TARGETS

include verify.mk
