SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

BUILD_DIR ?= build/dqp
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
export BUILD_DIR THREADS FLOW_HOME
export TMPDIR := /tmp

YOSYS ?= yosys
OPENROAD ?= openroad -no_init -exit

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL_FILES

SDC_FAST ?= constraints/dqp_fast.sdc
SDC_SLOW ?= constraints/dqp_slow.sdc
SDC_SHIFT ?= constraints/dqp_shift.sdc
SDC_FILES := $(wildcard constraints/*.sdc)
export SDC_FAST

STAMPS := $(BUILD_DIR)/stamps
LOGS := $(BUILD_DIR)/logs
REPORTS := $(BUILD_DIR)/reports
MODES := FAST SLOW SHIFT

# STAGE RUNNER
# $(call stage,NAME,COMMAND) runs one stage into its log and prints its run time.
define stage
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "== $(1)"; start=$$(date +%s); \
	if ! $(2) > $(LOGS)/$(1).log 2>&1; then \
	    tail -n 30 $(LOGS)/$(1).log; echo "$(1) failed, see $(LOGS)/$(1).log"; exit 1; \
	fi; \
	echo "$(1) done in $$(( $$(date +%s) - start )) s"
endef

.PHONY: all synth floorplan pdn place reports image ci-flow check-floorplan \
	check-floorplan-selftest model bench clean FORCE

all: place

# SETTINGS STAMPS
# Each stage depends on its own section of the settings file, so a change to the
# placement settings restarts from placement.
$(STAMPS)/%.settings: FORCE
	@mkdir -p $(STAMPS)
	@awk -v section=$* '/^# [A-Z]+$$/ { current = $$2 } current == section' flow/settings.tcl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

COMMON_DEPS := flow/open.tcl $(STAMPS)/COMMON.settings

# STAGES
synth: $(BUILD_DIR)/1_synth.v
$(BUILD_DIR)/1_synth.v: $(RTL_FILES) design.json flow/synth.tcl $(STAMPS)/COMMON.settings $(STAMPS)/SYNTH.settings
	$(call stage,1_synth,$(YOSYS) -c flow/synth.tcl)

floorplan: $(BUILD_DIR)/2_floorplan.odb
$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/1_synth.v flow/floorplan.tcl $(COMMON_DEPS) $(STAMPS)/FLOORPLAN.settings
	$(call stage,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

pdn: $(BUILD_DIR)/3_pdn.odb
$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/2_floorplan.odb flow/pdn.tcl $(COMMON_DEPS) $(STAMPS)/PDN.settings
	$(call stage,3_pdn,$(OPENROAD) flow/pdn.tcl)

$(BUILD_DIR)/4_place.odb: $(BUILD_DIR)/3_pdn.odb flow/place.tcl $(COMMON_DEPS) $(STAMPS)/PLACE.settings $(SDC_FILES)
	$(call stage,4_place,$(OPENROAD) flow/place.tcl)

$(REPORTS)/4_place_fast.txt: SDC_MODE := $(SDC_FAST)
$(REPORTS)/4_place_slow.txt: SDC_MODE := $(SDC_SLOW)
$(REPORTS)/4_place_shift.txt: SDC_MODE := $(SDC_SHIFT)
$(REPORTS)/4_place_%.txt: $(BUILD_DIR)/4_place.odb flow/report.tcl $(SDC_FILES)
	$(call stage,4_report_$*,env REPORT_DATABASE=$< REPORT_MODE=$(shell echo $* | tr a-z A-Z) REPORT_SDC=$(SDC_MODE) $(OPENROAD) flow/report.tcl)

$(REPORTS)/4_place.png: $(BUILD_DIR)/4_place.odb flow/image.tcl
	$(call stage,4_image,env IMAGE_DATABASE=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -gui -no_init flow/image.tcl)

reports: $(foreach mode,fast slow shift,$(REPORTS)/4_place_$(mode).txt)
image: $(REPORTS)/4_place.png
place: reports image
	@grep -h "^mode\|^worst slack\|^tns\|^cells" $(REPORTS)/4_place_{fast,slow,shift}.txt

# CI
# Synthesis through detailed placement without timing repair, in its own folder, failing on an
# unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply.
CI_DIR := build/ci
ci-flow:
	@$(MAKE) --no-print-directory BUILD_DIR=$(CI_DIR) PLACE_REPAIR_TIMING=0 $(CI_DIR)/4_place.odb
	@status=0; \
	for mode in $(MODES); do \
	    case $$mode in FAST) sdc=$(SDC_FAST);; SLOW) sdc=$(SDC_SLOW);; SHIFT) sdc=$(SDC_SHIFT);; esac; \
	    if env BUILD_DIR=$(CI_DIR) REPORT_STRICT=1 REPORT_DATABASE=$(CI_DIR)/4_place.odb REPORT_MODE=$$mode REPORT_SDC=$$sdc \
	        $(OPENROAD) flow/report.tcl > $(CI_DIR)/logs/ci_$$mode.log 2>&1; then \
	        echo "ci-flow: $$mode constraints PASS"; \
	    else \
	        echo "ci-flow: $$mode constraints FAIL  $$(grep -h 'Error\|match nothing\|unconstrained' $(CI_DIR)/logs/ci_$$mode.log | tail -n 3 | tr '\n' ' ')"; \
	        status=1; \
	    fi; \
	done; \
	env BUILD_DIR=$(CI_DIR) CHECK_DATABASE=$(CI_DIR)/4_place.odb $(OPENROAD) flow/ci_check.tcl > $(CI_DIR)/logs/ci_check.log 2>&1 || status=1; \
	grep "^ci-flow:" $(CI_DIR)/logs/ci_check.log || true; \
	grep -h "^worst slack\|^mode" $(CI_DIR)/reports/4_place_fast.txt || true; \
	if [ $$status -ne 0 ]; then echo "ci-flow: FAIL"; exit 1; fi; \
	echo "ci-flow: PASS"

# FLOORPLAN CHECK
check-floorplan: $(BUILD_DIR)/4_place.odb
	env CHECK_DATABASE=$< CHECK_SETTINGS=flow/settings.tcl $(OPENROAD) scripts/check_floorplan.tcl

# The bad settings file must make the check fail.
check-floorplan-selftest: $(BUILD_DIR)/4_place.odb
	@if env CHECK_DATABASE=$< CHECK_SETTINGS=tests/cases/floorplan_bad_settings.tcl \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_selftest.log 2>&1; then \
	    echo "check-floorplan-selftest: the bad settings passed"; exit 1; \
	fi
	@grep "FAIL" $(LOGS)/check_floorplan_selftest.log
	@echo "check-floorplan-selftest: failed as expected"

# OTHER TARGETS
model:
	$(MAKE) -C model

bench:
	tb/run.sh

clean:
	rm -rf $(BUILD_DIR) $(CI_DIR)

FORCE:
