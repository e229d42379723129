# BACKEND STAGES
# Included by the Makefile after its own stages, whose variables and stage runner it uses.

KLAYOUT ?= klayout
PYTHON_EXE ?= python3
SIGNOFF_OUT ?= build/signoff/dqp

.PHONY: scan cts route eco finish route-image clock-layers views signoff

BACKEND_DEPS := flow/open.tcl flow/backend_settings.tcl $(STAMPS)/COMMON.settings

# Each backend stage depends on its own section of flow/backend_settings.tcl.
$(STAMPS)/%.backend: FORCE
	@mkdir -p $(STAMPS)
	@awk -v section=$* '/^# [A-Z0-9]+$$/ { current = $$2 } current == section' flow/backend_settings.tcl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SCAN
scan: $(BUILD_DIR)/5_1_scan.odb
$(BUILD_DIR)/5_1_scan.odb: $(BUILD_DIR)/4_place.odb flow/scan.tcl $(COMMON_DEPS) $(STAMPS)/SCAN.backend
	$(call stage,5_1_scan,$(OPENROAD) flow/scan.tcl)

# CLOCK TREES AND REPAIR
cts: $(BUILD_DIR)/5_2_cts.odb
$(BUILD_DIR)/5_2_cts.odb: $(BUILD_DIR)/5_1_scan.odb flow/cts.tcl $(COMMON_DEPS) $(STAMPS)/CTS.backend $(SDC_FILES)
	$(call stage,5_2_cts,$(OPENROAD) flow/cts.tcl)

# SHIFT HOLD
$(BUILD_DIR)/5_3_scan_hold.odb: $(BUILD_DIR)/5_2_cts.odb flow/scan_hold.tcl $(COMMON_DEPS) $(STAMPS)/CTS.backend $(SDC_FILES)
	$(call stage,5_3_scan_hold,env SDC_SHIFT=$(SDC_SHIFT) $(OPENROAD) flow/scan_hold.tcl)

# ROUTING
# Detailed routing runs in sessions of its own from the written global route, with address-space
# randomization off as in run 32, whose two routes of run 27's guides at 11 threads gave the same
# MD5 (runs 21 to 28, routed in the global route's session, never repeated).
ROUTE_OPENROAD = setarch $(shell uname -m) -R $(OPENROAD)

route: $(BUILD_DIR)/5_5_route.odb
$(BUILD_DIR)/5_4_global_route.odb: $(BUILD_DIR)/5_3_scan_hold.odb flow/route.tcl flow/clock_guides.tcl $(COMMON_DEPS) $(STAMPS)/ROUTE.backend
	$(call stage,5_4_global_route,$(OPENROAD) flow/route.tcl)

$(BUILD_DIR)/5_5_route.odb: $(BUILD_DIR)/5_4_global_route.odb flow/droute.tcl $(STAMPS)/ROUTE.backend
	$(call stage,5_5_route,$(ROUTE_OPENROAD) flow/droute.tcl)

# ECO
# Two stages on the routed block. 5_6_eco swaps threshold-voltage flavors on failing setup
# paths, which needs no routing. 5_7 lists SHIFT's hold misses in a SHIFT session with FF alone,
# then in a FAST session repairs the test enable nets' slew, setup and hold and puts delay
# buffers ahead of the listed pins (5_7_eco_repair), and routes in a session of its own
# (5_7_eco_route). Both read the SPEF of the routed block from a
# session of its own, since extraction re-encodes the wires of the database in its session.
# Each routed ECO round (5_7, 5_8) reroutes every net from its guides (run 17, 73 min at 6
# threads). ECO_ROUTE names how many rounds the finish takes: 0 takes the swap stage's database.
# ECO_FINAL_SWAP=1 with ECO_ROUTE=2 takes the threshold-voltage swaps on the second round's
# extracted block (5_9_eco).
# ECO_FINAL=1 with both takes the final ECO (5_10 and 5_11, flow/eco_final.tcl).
# ECO_TOUCH=1 with all three takes the touch-up round on the final ECO's block (5_12).
ECO_ROUTE ?= 2
ECO_FINAL_SWAP ?= 1
ECO_FINAL ?= 1
ECO_TOUCH ?= 1
FINISH_INPUT := $(BUILD_DIR)/$(word $(shell expr $(ECO_ROUTE) + 1),5_6_eco.odb 5_7_eco_route.odb \
    $(if $(filter 1,$(ECO_FINAL_SWAP)),$(if $(filter 1,$(ECO_FINAL)),$(if $(filter 1,$(ECO_TOUCH)),5_12_eco_route.odb,5_11_eco.odb),5_9_eco.odb),5_8_eco_route.odb))
eco: $(FINISH_INPUT)
$(BUILD_DIR)/5_5_route.spef: $(BUILD_DIR)/5_5_route.odb flow/extract.tcl flow/cut_resistance.tcl $(COMMON_DEPS)
	$(call stage,5_5_extract,env EXTRACT_DATABASE=$< EXTRACT_SPEF=$@ $(OPENROAD) flow/extract.tcl)

$(BUILD_DIR)/5_6_eco.odb: $(BUILD_DIR)/5_5_route.odb $(BUILD_DIR)/5_5_route.spef flow/eco_swap.tcl $(COMMON_DEPS) $(STAMPS)/ECO.backend $(SDC_FILES)
	$(call stage,5_6_eco,env ECO_SPEF=$(BUILD_DIR)/5_5_route.spef $(OPENROAD) flow/eco_swap.tcl)

ECO_ROUTE_ENV = ECO_DATABASE=$(BUILD_DIR)/5_6_eco.odb ECO_SPEF=$(BUILD_DIR)/5_5_route.spef \
    ECO_SHIFT_LIST=$(BUILD_DIR)/5_7_eco_shift.txt SDC_SHIFT=$(SDC_SHIFT)
$(BUILD_DIR)/5_7_eco_route_global_route.odb: $(BUILD_DIR)/5_6_eco.odb $(BUILD_DIR)/5_5_route.spef flow/eco.tcl $(COMMON_DEPS) $(STAMPS)/ECO.backend $(SDC_FILES)
	$(call stage,5_7_eco_shift,env ECO_STEP=shift OPEN_CORNERS=ff $(ECO_ROUTE_ENV) $(OPENROAD) flow/eco.tcl)
	$(call stage,5_7_eco_repair,env ECO_STEP=repair $(ECO_ROUTE_ENV) $(OPENROAD) flow/eco.tcl)

$(BUILD_DIR)/5_7_eco_route.odb: $(BUILD_DIR)/5_7_eco_route_global_route.odb flow/clock_guides.tcl
	$(call stage,5_7_eco_route,env ECO_STEP=droute ECO_LOG=$(LOGS)/5_7_eco_route.log $(ROUTE_OPENROAD) flow/eco.tcl)

# SECOND ECO ROUND
# On the first round's routed block, extracted in a session of its own: the test enable slew
# repair in a FAST session with FF alone (5_8_eco_slew), then the repair (FAST) with
# clock gate skew, setup to a margin and hold, then SHIFT's hold misses listed on the repaired
# block (SHIFT, FF alone), since the gate skew moves registers' clocks, then their delay buffers
# and the incremental global route, then the detailed route.
ECO2_ENV = ECO_NAME=5_8_eco_route ECO_ROUND=2 ECO_SPEF=$(BUILD_DIR)/5_7_eco_route.spef SDC_SHIFT=$(SDC_SHIFT)
$(BUILD_DIR)/5_7_eco_route.spef: $(BUILD_DIR)/5_7_eco_route.odb flow/extract.tcl flow/cut_resistance.tcl $(COMMON_DEPS)
	$(call stage,5_7_extract,env EXTRACT_DATABASE=$< EXTRACT_SPEF=$@ $(OPENROAD) flow/extract.tcl)

$(BUILD_DIR)/5_8_eco_route_global_route.odb: $(BUILD_DIR)/5_7_eco_route.odb $(BUILD_DIR)/5_7_eco_route.spef flow/eco.tcl $(COMMON_DEPS) $(STAMPS)/ECO.backend $(STAMPS)/ECO2.backend $(SDC_FILES)
	$(call stage,5_8_eco_slew,env ECO_STEP=slew OPEN_CORNERS=ff ECO_DATABASE=$(BUILD_DIR)/5_7_eco_route.odb \
	    ECO_OUTPUT=$(BUILD_DIR)/5_8_eco_slew.odb $(ECO2_ENV) $(OPENROAD) flow/eco.tcl)
	$(call stage,5_8_eco_repair,env ECO_STEP=repair ECO_DATABASE=$(BUILD_DIR)/5_8_eco_slew.odb ECO_SHIFT_LIST= \
	    ECO_OUTPUT=$(BUILD_DIR)/5_8_eco_repair.odb $(ECO2_ENV) $(OPENROAD) flow/eco.tcl)
	$(call stage,5_8_eco_shift,env ECO_STEP=shift OPEN_CORNERS=ff ECO_DATABASE=$(BUILD_DIR)/5_8_eco_repair.odb \
	    ECO_SHIFT_LIST=$(BUILD_DIR)/5_8_eco_shift.txt $(ECO2_ENV) $(OPENROAD) flow/eco.tcl)
	$(call stage,5_8_eco_shift_buffers,env ECO_STEP=shift_buffers ECO_DATABASE=$(BUILD_DIR)/5_8_eco_repair.odb \
	    ECO_SHIFT_LIST=$(BUILD_DIR)/5_8_eco_shift.txt $(ECO2_ENV) $(OPENROAD) flow/eco.tcl)

$(BUILD_DIR)/5_8_eco_route.odb: $(BUILD_DIR)/5_8_eco_route_global_route.odb flow/clock_guides.tcl
	$(call stage,5_8_eco_route,env ECO_STEP=droute ECO_LOG=$(LOGS)/5_8_eco_route.log $(ECO2_ENV) $(ROUTE_OPENROAD) flow/eco.tcl)

# The second round's block is extracted in a session of its own, and its failing setup paths at
# SS get SLVT cells as in 5_6, without the XOR2, XNOR2 and HA cells (flow/eco_swap.tcl).
$(BUILD_DIR)/5_8_eco_route.spef: $(BUILD_DIR)/5_8_eco_route.odb flow/extract.tcl flow/cut_resistance.tcl $(COMMON_DEPS)
	$(call stage,5_8_extract,env EXTRACT_DATABASE=$< EXTRACT_SPEF=$@ $(OPENROAD) flow/extract.tcl)

$(BUILD_DIR)/5_9_eco.odb: $(BUILD_DIR)/5_8_eco_route.odb $(BUILD_DIR)/5_8_eco_route.spef flow/eco_swap.tcl $(COMMON_DEPS) $(STAMPS)/ECO.backend $(SDC_FILES)
	$(call stage,5_9_eco,env SWAP_NAME=5_9_eco SWAP_DATABASE=$(BUILD_DIR)/5_8_eco_route.odb \
	    SWAP_KEEP='^(DFF|SDF|DHL|DLL|ICG|XOR2|XNOR2|HA)' ECO_SPEF=$(BUILD_DIR)/5_8_eco_route.spef $(OPENROAD) flow/eco_swap.tcl)

# FINAL ECO
# On the swapped block of the second round, by flavor swaps alone (flow/eco_final.tcl), so the
# SPEF of that round's routed block stands for every step. Every session reads one corner, since
# with several the timer mixes them (run 23): drivers of nets near the slew limit to SLVT, at FF,
# then SS, then TT (5_10_eco_slew); useful skew by clock buffer and register flavors at SS, with
# hold at FF and TT and clock slew at TT read after each swap by sessions of those corners alone
# that the step starts (5_11_eco_skew); and the swaps on SHIFT hold misses taken back in a SHIFT
# session with FF alone (5_11_eco_shift).
ECO3_DEPS = flow/eco_final.tcl $(COMMON_DEPS) $(STAMPS)/ECO3.backend $(SDC_FILES)
ECO3_SLEW = env ECO_FINAL_STEP=slew ECO_FINAL_SPEF=$(BUILD_DIR)/5_8_eco_route.spef
$(BUILD_DIR)/5_10_eco_slew.odb: $(BUILD_DIR)/5_9_eco.odb $(BUILD_DIR)/5_8_eco_route.spef $(ECO3_DEPS)
	$(call stage,5_10_eco_slew_ff,$(ECO3_SLEW) OPEN_CORNERS=ff ECO_FINAL_NAME=5_10_eco_slew_ff \
	    ECO_FINAL_DATABASE=$(BUILD_DIR)/5_9_eco.odb ECO_FINAL_OUTPUT=$(BUILD_DIR)/5_10_eco_slew_ff.odb $(OPENROAD) flow/eco_final.tcl)
	$(call stage,5_10_eco_slew_ss,$(ECO3_SLEW) OPEN_CORNERS=ss ECO_FINAL_NAME=5_10_eco_slew_ss \
	    ECO_FINAL_DATABASE=$(BUILD_DIR)/5_10_eco_slew_ff.odb ECO_FINAL_OUTPUT=$(BUILD_DIR)/5_10_eco_slew_ss.odb $(OPENROAD) flow/eco_final.tcl)
	$(call stage,5_10_eco_slew_tt,$(ECO3_SLEW) OPEN_CORNERS=tt ECO_FINAL_NAME=5_10_eco_slew \
	    ECO_FINAL_DATABASE=$(BUILD_DIR)/5_10_eco_slew_ss.odb ECO_FINAL_OUTPUT=$@ $(OPENROAD) flow/eco_final.tcl)

$(BUILD_DIR)/5_11_eco.odb: $(BUILD_DIR)/5_10_eco_slew.odb $(BUILD_DIR)/5_8_eco_route.spef $(ECO3_DEPS)
	$(call stage,5_11_eco_skew,env ECO_FINAL_STEP=skew OPEN_CORNERS=ss ECO_FINAL_NAME=5_11_eco_skew \
	    ECO_FINAL_DATABASE=$(BUILD_DIR)/5_10_eco_slew.odb ECO_FINAL_SPEF=$(BUILD_DIR)/5_8_eco_route.spef \
	    ECO_FINAL_OPENROAD='$(OPENROAD)' SDC_SLOW=$(SDC_SLOW) \
	    ECO_FINAL_SWAPS=$(BUILD_DIR)/5_11_eco_swaps.txt ECO_FINAL_OUTPUT=$(BUILD_DIR)/5_11_eco_skew.odb $(OPENROAD) flow/eco_final.tcl)
	$(call stage,5_11_eco_shift,env ECO_FINAL_STEP=shift OPEN_CORNERS=ff ECO_FINAL_NAME=5_11_eco \
	    ECO_FINAL_DATABASE=$(BUILD_DIR)/5_11_eco_skew.odb ECO_FINAL_SPEF=$(BUILD_DIR)/5_8_eco_route.spef \
	    ECO_FINAL_SWAPS=$(BUILD_DIR)/5_11_eco_swaps.txt ECO_FINAL_OUTPUT=$@ SDC_SHIFT=$(SDC_SHIFT) \
	    $(OPENROAD) flow/eco_final.tcl)

# TOUCH-UP ROUND
# On the final ECO's block: repeaters on the long wires of the paths under a small margin at SS,
# read on the second round's SPEF (5_12_eco_repeaters), then a fresh global route and detailed
# routing of the nets that lost their wires alone (5_12_eco_route), extraction in a session of its
# own and a report of FAST at SS (flow/eco.tcl, REPEATERS; settings in the section TOUCH).
ECO_TOUCH_ENV = ECO_NAME=5_12_eco_route ECO_ROUND=3 ECO_SPEF=$(BUILD_DIR)/5_8_eco_route.spef SDC_SHIFT=$(SDC_SHIFT)
$(BUILD_DIR)/5_12_eco_route_global_route.odb: $(BUILD_DIR)/5_11_eco.odb $(BUILD_DIR)/5_8_eco_route.spef flow/eco.tcl $(COMMON_DEPS) $(STAMPS)/ECO.backend $(STAMPS)/TOUCH.backend $(SDC_FILES)
	$(call stage,5_12_eco_repeaters,env ECO_STEP=repeaters OPEN_CORNERS=ss ECO_DATABASE=$(BUILD_DIR)/5_11_eco.odb \
	    $(ECO_TOUCH_ENV) $(OPENROAD) flow/eco.tcl)

$(BUILD_DIR)/5_12_eco_route.odb: $(BUILD_DIR)/5_12_eco_route_global_route.odb flow/clock_guides.tcl
	$(call stage,5_12_eco_route,env ECO_STEP=droute ECO_LOG=$(LOGS)/5_12_eco_route.log $(ECO_TOUCH_ENV) $(ROUTE_OPENROAD) flow/eco.tcl)

$(BUILD_DIR)/5_12_eco_route.spef: $(BUILD_DIR)/5_12_eco_route.odb flow/extract.tcl flow/cut_resistance.tcl $(COMMON_DEPS)
	$(call stage,5_12_extract,env EXTRACT_DATABASE=$< EXTRACT_SPEF=$@ $(OPENROAD) flow/extract.tcl)

$(REPORTS)/5_12_eco_route.txt: $(BUILD_DIR)/5_12_eco_route.odb $(BUILD_DIR)/5_12_eco_route.spef flow/eco.tcl $(SDC_FILES)
	$(call stage,5_12_report,env ECO_STEP=report ECO_MODE=FAST OPEN_CORNERS=ss ECO_DATABASE=$(BUILD_DIR)/5_12_eco_route.odb \
	    ECO_REPORT=$@ ECO_SPEF=$(BUILD_DIR)/5_12_eco_route.spef SDC_SHIFT=$(SDC_SHIFT) $(OPENROAD) flow/eco.tcl)

# FINISH
# The GDS is streamed by KLayout from the final DEF, with the cells' layouts merged in. The
# technology file lists its LEFs relative to the DEF's folder, so it is written beside it.
finish: $(BUILD_DIR)/6_final.gds
$(BUILD_DIR)/6_final.odb: $(FINISH_INPUT) $(if $(filter %/5_12_eco_route.odb,$(FINISH_INPUT)),$(REPORTS)/5_12_eco_route.txt) flow/finish.tcl $(COMMON_DEPS) $(STAMPS)/FINISH.backend
	$(call stage,6_final,env FINISH_DATABASE=$(FINISH_INPUT) $(OPENROAD) flow/finish.tcl)

$(BUILD_DIR)/6_final.lyt: $(BUILD_DIR)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    --output $@ \
	    --lef-files $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	        $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	        $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef) \
	    --reference-dir $(BUILD_DIR)

# The fakerams have no layout, so they stay empty cells in the GDS.
$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.lyt
	$(call stage,6_gds,env GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz \
	    -rd design_name=dqp_top \
	    -rd in_def=$(BUILD_DIR)/6_final.def \
	    -rd in_files="$(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	    -rd seal_file= \
	    -rd out_file=$@ \
	    -rd tech_file=$(BUILD_DIR)/6_final.lyt \
	    -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py)

# Pictures of the final database: the routed wires and the core clock tree.
route-image: $(REPORTS)/6_route.png $(REPORTS)/6_clock_tree.png
$(REPORTS)/6_route.png: $(BUILD_DIR)/6_final.odb flow/route_image.tcl
	$(call stage,6_route_image,env IMAGE_DATABASE=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -gui -no_init flow/route_image.tcl)
$(REPORTS)/6_clock_tree.png: $(BUILD_DIR)/6_final.odb flow/clock_image.tcl
	$(call stage,6_clock_image,env IMAGE_DATABASE=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -gui -no_init flow/clock_image.tcl)

# The trunk and H-tree wires by layer: a table and a picture.
clock-layers: $(REPORTS)/6_clock_layers.png
$(REPORTS)/6_clock_layers.png: $(BUILD_DIR)/6_final.odb flow/clock_layers.py
	$(call stage,6_clock_layers,openroad -python -no_init -exit flow/clock_layers.py $< $@)
	@cat $(LOGS)/6_clock_layers.log | grep -A8 "^nets" | tee $(REPORTS)/6_clock_layers.txt

# HAND-OFF VIEWS
# Each view prints its own run time through the stage runner.
VIEW_DIR := $(BUILD_DIR)/views
VIEW_MODES := FAST SLOW SHIFT
VIEW_CORNERS := SS TT FF
VIEW_LIBS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/dqp_top_$(mode)_$(corner).lib))
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/dqp_top_$(mode).sdc)
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/dqp_top_$(corner).spef)

views: $(VIEW_DIR)/dqp_top.gds $(VIEW_DIR)/dqp_top.lef $(VIEW_DIR)/dqp_top.v $(VIEW_SPEFS) $(VIEW_LIBS) $(VIEW_SDCS)

$(VIEW_DIR)/dqp_top.gds: $(BUILD_DIR)/6_final.gds
	@mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/dqp_top.lef $(VIEW_DIR)/dqp_top.v $(VIEW_SPEFS) &: $(BUILD_DIR)/6_final.odb flow/views.tcl flow/cut_resistance.tcl
	@mkdir -p $(VIEW_DIR)
	$(call stage,7_views,env VIEW_DIR=$(VIEW_DIR) $(OPENROAD) flow/views.tcl)

# One session for each mode and corner, since a session with several corners loaded gives the
# fast view the slow clock-to-output. The typical session of each mode also writes its SDC.
define view_model
$(VIEW_DIR)/dqp_top_$(1)_$(2).lib $(if $(filter TT,$(2)),$(VIEW_DIR)/dqp_top_$(1).sdc) &: $(VIEW_DIR)/dqp_top_$(2).spef flow/views.tcl $(SDC_FILES)
	$$(call stage,7_view_$(1)_$(2),env VIEW_DIR=$(VIEW_DIR) VIEW_MODE=$(1) VIEW_CORNER=$(2) $(OPENROAD) flow/views.tcl)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_model,$(mode),$(corner)))))

# SIGN-OFF
# A full rebuild from the checked-out sources into the default build folder at a pinned thread
# count, then the project's own checks, the switchover set and every sign-off check. A failed
# check does not stop the ones after it, and any failure fails the target.
# The stages take SIGNOFF_THREADS threads (14 of this machine's 15 cores), and the views are made
# three at a time. After the views, the own
# checks and the switchover set run beside the sign-off command, each with its log in
# build/dqp/logs; the sign-off command takes SIGNOFF_JOBS jobs and SIGNOFF_OPTIONS (--record, say).
SIGNOFF_THREADS ?= 14
SIGNOFF_JOBS ?= 8
SIGNOFF_OPTIONS ?=
SIGNOFF_LOGS := build/dqp/logs
signoff:
	$(MAKE) BUILD_DIR=build/dqp THREADS=$(SIGNOFF_THREADS) finish route-image
	$(MAKE) -j 3 BUILD_DIR=build/dqp THREADS=$(SIGNOFF_THREADS) views
	mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	$(MAKE) -k BUILD_DIR=build/dqp THREADS=$(SIGNOFF_THREADS) VIEW_CHECK_THREADS=2 CHECK_SPEF=build/dqp/views/dqp_top_SS.spef checks \
	    > $(SIGNOFF_LOGS)/signoff_checks.log 2>&1 & checks=$$!; \
	$(MAKE) BUILD_DIR=build/dqp THREADS=$(SIGNOFF_THREADS) switchover > $(SIGNOFF_LOGS)/signoff_switchover.log 2>&1 & switchover=$$!; \
	signoff run signoff/dqp.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS) --out $(SIGNOFF_OUT) || status=1; \
	wait $$checks || { status=1; echo "signoff: own checks FAIL"; }; \
	grep -E "(PASS|FAIL)" $(SIGNOFF_LOGS)/signoff_checks.log | tail -n 40; \
	wait $$switchover || { status=1; echo "signoff: switchover set FAIL"; }; \
	tail -n 5 $(SIGNOFF_LOGS)/signoff_switchover.log; \
	exit $$status
