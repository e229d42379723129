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

.PHONY: all synth floorplan pdn place reports image readme-image ci ci-flow check-floorplan \
	check-floorplan-selftest check-line-cache check-line-cache-selftest check-conflict-fold \
	check-conflict-fold-selftest check-reorder check-reorder-selftest model bench bench-walkers \
	clean FORCE

all: place

# SETTINGS STAMPS
# Each stage depends on its own section of the settings file, so a change to the
# placement settings restarts from placement.
$(STAMPS)/%.settings: FORCE
	@mkdir -p $(STAMPS)
	@awk -v section=$* '/^# [A-Z]+$$/ { current = $$2 } current == section' flow/settings.tcl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

COMMON_DEPS := flow/open.tcl flow/layer_rc_fit.tcl $(STAMPS)/COMMON.settings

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

# The README's picture is the placement scaled to 600 pixels with ImageMagick.
$(REPORTS)/4_place_small.png: $(REPORTS)/4_place.png
	convert $< -resize 600x -colors 32 $@

reports: $(foreach mode,fast slow shift,$(REPORTS)/4_place_$(mode).txt)
image: $(REPORTS)/4_place.png
readme-image: $(REPORTS)/4_place_small.png
place: reports image
	@grep -h "^mode\|^worst slack\|^tns\|^cells" $(REPORTS)/4_place_{fast,slow,shift}.txt

# LATER STAGES
include flow/backend.mk
include scripts/checks.mk

# CI
# Each step writes its own log and one line to the step list, and a failed step does not stop the
# next, so one run shows every failure. The sign-off verdicts OPEN and PARTIAL exit 0 and pass.
CI_DIR := build/ci
CI_STEPS := $(CI_DIR)/steps.txt
CI_PLACE := BUILD_DIR=$(CI_DIR) PLACE_TIMING_DRIVEN=0 PLACE_REPAIR_TIMING=0

define ci_step
	@mkdir -p $(CI_DIR)/logs
	@start=$$(date +%s); \
	if $(2) > $(CI_DIR)/logs/ci_$(1).log 2>&1; then result=PASS; else result=FAIL; fi; \
	line="$$(printf '%-22s %s  %4d s' $(1) $$result $$(( $$(date +%s) - start )))"; \
	echo "ci: $$line"; echo "$$line" >> $(CI_STEPS); \
	if [ $$result = FAIL ]; then tail -n 5 $(CI_DIR)/logs/ci_$(1).log | sed 's/^/    /'; fi
endef

define ci_mode
	env BUILD_DIR=$(CI_DIR) REPORT_STRICT=1 REPORT_DATABASE=$(CI_DIR)/4_place.odb REPORT_MODE=$(1) \
	    REPORT_SDC=$(2) $(OPENROAD) flow/report.tcl
endef

# The sign-off verdict must be the last line, so a crash before it fails the step.
SIGNOFF_EARLY := signoff run signoff/dqp.toml --early $(CI_DIR)/4_place.odb --out $(CI_DIR)/early
SIGNOFF_SOURCES := signoff run signoff/dqp.toml --only lock,design,bench,mutants,coverage -j 8 --out $(CI_DIR)/signoff
SIGNOFF_RTL := signoff run signoff/dqp.toml --only rtl -D odb=$(CI_DIR)/4_place.odb -j 8 --out $(CI_DIR)/rtl
define signoff_step
	bash -c 'set -o pipefail; $(1) 2>&1 | tee /dev/stderr | tail -n 1 | grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL)"'
endef

ci:
	@mkdir -p $(CI_DIR) && rm -f $(CI_STEPS)
	$(call ci_step,signoff_sources,$(call signoff_step,$(SIGNOFF_SOURCES)))
	@$(MAKE) --no-print-directory ci-flow CI_CONTINUE=1

ci-flow:
	@mkdir -p $(CI_DIR)
	@if [ -z "$(CI_CONTINUE)" ]; then rm -f $(CI_STEPS); fi
	$(call ci_step,synth,$(MAKE) $(CI_PLACE) synth)
	$(call ci_step,floorplan,$(MAKE) $(CI_PLACE) floorplan)
	$(call ci_step,pdn,$(MAKE) $(CI_PLACE) pdn)
	$(call ci_step,place,$(MAKE) $(CI_PLACE) $(CI_DIR)/4_place.odb)
	$(call ci_step,constraints_fast,$(call ci_mode,FAST,$(SDC_FAST)))
	$(call ci_step,constraints_slow,$(call ci_mode,SLOW,$(SDC_SLOW)))
	$(call ci_step,constraints_shift,$(call ci_mode,SHIFT,$(SDC_SHIFT)))
	$(call ci_step,macros_supply,env BUILD_DIR=$(CI_DIR) CHECK_DATABASE=$(CI_DIR)/4_place.odb $(OPENROAD) flow/ci_check.tcl)
	$(call ci_step,signoff_early,$(call signoff_step,$(SIGNOFF_EARLY)))
	$(call ci_step,signoff_rtl,$(call signoff_step,$(SIGNOFF_RTL)))
	$(call ci_step,check_floorplan,$(MAKE) BUILD_DIR=$(CI_DIR) CHECK_STAGE=place -o $(CI_DIR)/4_place.odb check-floorplan)
	$(call ci_step,check_floorplan_selftest,$(MAKE) BUILD_DIR=$(CI_DIR) CHECK_STAGE=place -o $(CI_DIR)/4_place.odb check-floorplan-selftest)
	$(call ci_step,check_switchover,$(MAKE) CHECK_NETLIST=$(CI_DIR)/1_synth.v CHECKS_DIR=$(CI_DIR)/checks check-switchover)
	$(call ci_step,check_reset_x,$(MAKE) CHECK_NETLIST=$(CI_DIR)/1_synth.v CHECKS_DIR=$(CI_DIR)/checks check-reset-x)
	$(call ci_step,check_line_cache,$(MAKE) check-line-cache)
	$(call ci_step,check_line_cache_selftest,$(MAKE) check-line-cache-selftest)
	$(call ci_step,check_conflict_fold,$(MAKE) check-conflict-fold)
	$(call ci_step,check_conflict_fold_selftest,$(MAKE) check-conflict-fold-selftest)
	$(call ci_step,check_reorder,$(MAKE) check-reorder)
	$(call ci_step,check_reorder_selftest,$(MAKE) check-reorder-selftest)
	$(call ci_step,bench_walkers_24,$(MAKE) bench-walkers)
	@passed=$$(grep -c ' PASS ' $(CI_STEPS) || true); failed=$$(grep -c ' FAIL ' $(CI_STEPS) || true); \
	echo "ci: $$passed steps passed, $$failed failed"; \
	[ "$$failed" -eq 0 ]

# LINE CACHE EQUIVALENCE
# Every port and every macro and clock gate pin of the line cache against its form with the
# commit in the cycle of the refusal (64a9890), by k-induction. The earlier commit passes one more
# register, and the conflict input is assumed to be the dequeue's use of the write's bank. Once
# more with the bank address select inverted, which must give a counterexample.
check-line-cache:
	scripts/line_cache_equivalence.sh

check-line-cache-selftest:
	scripts/line_cache_equivalence.sh --selftest

# CONFLICT FOLD
# The queue table's dequeue_conflict against |(write_target & dequeue_use), the form that the line
# cache equivalence assumes, with every register of the 256 entries and every input free. Once
# more with bank 3 left out of the group compare, which must give a counterexample.
check-conflict-fold:
	scripts/conflict_fold.sh

check-conflict-fold-selftest:
	scripts/conflict_fold.sh --selftest

# REORDER EQUIVALENCE
# Every port, the buffer macro's and clock gates' pins and every register of the reorder stage
# against its form without the commit stage (64a9890), by k-induction. The earlier commit registers
# stand for the attempt registers, and a commit stage loaded on attempt_valid is added behind
# them. Once more with the retire_queue register's select reading the wrong stage, which must give
# a counterexample.
check-reorder:
	scripts/reorder_equivalence.sh

check-reorder-selftest:
	scripts/reorder_equivalence.sh --selftest

# FLOORPLAN CHECK
check-floorplan: $(BUILD_DIR)/4_place.odb
	env CHECK_DATABASE=$< CHECK_SETTINGS=flow/settings.tcl $(OPENROAD) scripts/check_floorplan.tcl

# The bad settings file must make the check fail on exactly the two items that it changes,
# with the database read, so a missing database does not pass.
check-floorplan-selftest: $(BUILD_DIR)/4_place.odb
	@mkdir -p $(LOGS)
	@if env CHECK_DATABASE=$< CHECK_SETTINGS=tests/cases/floorplan_bad_settings.tcl \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_selftest.log 2>&1; then \
	    echo "check-floorplan-selftest: the bad settings passed"; exit 1; \
	fi
	@grep "^FAIL\|^PASS  inputs" $(LOGS)/check_floorplan_selftest.log
	@grep -q "^PASS  inputs" $(LOGS)/check_floorplan_selftest.log
	@grep -q "^FAIL  utilization" $(LOGS)/check_floorplan_selftest.log
	@grep -q "^FAIL  pin_sides" $(LOGS)/check_floorplan_selftest.log
	@echo "check-floorplan-selftest: failed as expected"

# OTHER TARGETS
model:
	$(MAKE) -C model

bench:
	tb/run.sh

bench-walkers:
	env TB_WALKERS=24 TB_BUILD=$(CI_DIR)/tb tb/run.sh -j 4

clean:
	rm -rf $(BUILD_DIR) $(CI_DIR)

FORCE:
