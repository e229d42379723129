# PROJECT CHECKS
# Netlist simulations and physical targets that the sign-off command does not judge. Each check
# prints one line, PASS or FAIL, and fails when it cannot run.
CHECKS_DIR ?= build/checks
CHECK_NETLIST ?= $(BUILD_DIR)/6_final.v
CHECK_DATABASE ?= $(BUILD_DIR)/6_final.odb
CHECK_SPEF ?= $(wildcard $(BUILD_DIR)/6_final.spef)
export OPENROAD
RESET_X_DESIGN ?= $(CHECK_NETLIST)
SELFTEST_NETLIST ?= $(BUILD_DIR)/1_synth.v
PHYSICAL_SELFTEST_DATABASE ?= $(CHECK_DATABASE)
SELFTEST_DIR := $(CHECKS_DIR)/selftest

.PHONY: checks switchover check-switchover check-scan check-reset-x check-physical \
	checks-selftest check-switchover-selftest check-scan-selftest check-reset-x-selftest \
	check-physical-selftest

checks: check-switchover check-scan check-reset-x check-physical

check-switchover:
	scripts/switchover.sh $(CHECK_NETLIST) $(CHECKS_DIR)/switchover

# The switchover result for the hand-off: the zero-delay measurement, runs with SDF delays at SS
# and FF from the routed database, a sweep of the request's phase and resets during a switch, four
# simulations at a time. The table goes into the build folder and into doc/switchover.rst.
SWITCHOVER_DIR ?= $(CHECKS_DIR)/switchover_set
SWITCHOVER_SPEF ?= $(BUILD_DIR)/views/dqp_top_SS.spef
SWITCHOVER_DOC ?= doc/switchover.rst
SWITCHOVER_LABEL ?= the database in $(BUILD_DIR)

switchover:
	env SWITCHOVER_DOC=$(SWITCHOVER_DOC) SWITCHOVER_LABEL="$(SWITCHOVER_LABEL)" scripts/switchover_cases.sh $(CHECK_NETLIST) $(CHECK_DATABASE) \
	    $(SWITCHOVER_DIR) $(SWITCHOVER_SPEF)

check-scan:
	scripts/scan_shift.sh $(CHECK_NETLIST) $(CHECKS_DIR)/scan

check-reset-x:
	scripts/reset_x.sh $(RESET_X_DESIGN) $(CHECKS_DIR)/reset_x

check-physical:
	scripts/physical_targets.sh $(CHECK_DATABASE) $(CHECKS_DIR)/physical $(CHECK_SPEF)

# SELFTESTS
# Each bad input is an edit of the synthesized netlist that a correct check must reject, with
# the failure it must name.
define expect_failure
	@mkdir -p $(SELFTEST_DIR)
	@if $(1) > $(SELFTEST_DIR)/$(2).log 2>&1; then \
	    echo "$(2): the bad input passed"; tail -n 3 $(SELFTEST_DIR)/$(2).log; exit 1; \
	fi
	@if ! grep -q "$(3)" $(SELFTEST_DIR)/$(2).log; then \
	    echo "$(2): failed, but not on $(3)"; tail -n 3 $(SELFTEST_DIR)/$(2).log; exit 1; \
	fi
	@echo "$(2): failed as expected: $$(grep -m 1 "$(3)" $(SELFTEST_DIR)/$(2).log | cut -c 1-160)"
endef

checks-selftest: check-switchover-selftest check-scan-selftest check-reset-x-selftest check-physical-selftest

# Four bad inputs: a mux whose legs switch on the raw select, enable flops on the rising edge
# (pulses of 0 ps), and core_fast high phases of 420 ps and of 443 ps, one time step below the bound,
# which only the pulse measurement sees.
check-switchover-selftest:
	@mkdir -p $(SELFTEST_DIR)
	sed -f tests/cases/switchover_unsynchronized_mux.sed $(SELFTEST_NETLIST) > $(SELFTEST_DIR)/switchover_unsynchronized.v
	$(call expect_failure,scripts/switchover.sh $(SELFTEST_DIR)/switchover_unsynchronized.v $(SELFTEST_DIR)/switchover_unsynchronized,switchover-unsynchronized,more than one clock enabled)
	sed -f tests/cases/switchover_rising_enable.sed $(SELFTEST_NETLIST) > $(SELFTEST_DIR)/switchover_rising.v
	$(call expect_failure,scripts/switchover.sh $(SELFTEST_DIR)/switchover_rising.v $(SELFTEST_DIR)/switchover_rising,switchover-rising-enable,phase of 0 ps)
	$(call expect_failure,env SIM_PLUSARGS="$$(cat tests/cases/switchover_short_fast_phase.args)" scripts/switchover.sh $(SELFTEST_NETLIST) $(SELFTEST_DIR)/switchover_short,switchover-short-phase,phase of 420 ps)
	$(call expect_failure,env SIM_PLUSARGS="$$(cat tests/cases/switchover_one_step_short.args)" scripts/switchover.sh $(SELFTEST_NETLIST) $(SELFTEST_DIR)/switchover_one_step,switchover-one-step-short,phase of 443 ps)

check-scan-selftest:
	@mkdir -p $(SELFTEST_DIR)
	sed -f tests/cases/scan_ungated_enable.sed $(SELFTEST_NETLIST) > $(SELFTEST_DIR)/scan_bad.v
	$(call expect_failure,scripts/scan_shift.sh $(SELFTEST_DIR)/scan_bad.v $(SELFTEST_DIR)/scan,check-scan-selftest,core tree root saw)

check-reset-x-selftest:
	@mkdir -p $(SELFTEST_DIR)
	sed -f tests/cases/reset_x_unknown_core_reset.sed $(SELFTEST_NETLIST) > $(SELFTEST_DIR)/reset_x_bad.v
	$(call expect_failure,scripts/reset_x.sh $(SELFTEST_DIR)/reset_x_bad.v $(SELFTEST_DIR)/reset_x,check-reset-x-selftest,deq_ready)

# The edit puts half the cells at SLVT in memory. It needs no clock tree, so any database serves.
check-physical-selftest:
	$(call expect_failure,env CHECK_EDIT=tests/cases/physical_slvt_swap.tcl scripts/physical_targets.sh $(PHYSICAL_SELFTEST_DATABASE) $(SELFTEST_DIR)/physical,check-physical-selftest,FAIL SLVT)

# HAND-OFF VIEWS
CHECK_VIEW_DIR ?= $(BUILD_DIR)/views

.PHONY: check-views check-views-selftest

checks: check-views

check-views:
	scripts/check_views.py --views $(CHECK_VIEW_DIR) --database $(CHECK_DATABASE)

checks-selftest: check-views-selftest

# Two edits of the built LEF: one response pin taken out, and the outline 1 um narrower.
check-views-selftest:
	@mkdir -p $(SELFTEST_DIR)
	sed -f tests/cases/views_dropped_pin.sed $(CHECK_VIEW_DIR)/dqp_top.lef > $(SELFTEST_DIR)/views_dropped_pin.lef
	$(call expect_failure,scripts/check_views.py --views $(CHECK_VIEW_DIR) --database $(CHECK_DATABASE) --lef $(SELFTEST_DIR)/views_dropped_pin.lef,check-views-dropped-pin,1 extra: rsp_data)
	sed -f tests/cases/views_narrow_outline.sed $(CHECK_VIEW_DIR)/dqp_top.lef > $(SELFTEST_DIR)/views_narrow_outline.lef
	$(call expect_failure,scripts/check_views.py --views $(CHECK_VIEW_DIR) --database $(CHECK_DATABASE) --lef $(SELFTEST_DIR)/views_narrow_outline.lef,check-views-narrow-outline,FAIL outline: LEF 267.920)

# VIEW TIMING
# The SDC views read back onto the database at TT against the project's constraints, and the
# models' clock tree arcs traced to their sinks in the database. Two sessions run at a time.
VIEW_CHECK_THREADS ?= 4
VIEW_CHECK_JOBS ?= 2
VIEW_CHECK_OPTIONS = --database $(CHECK_DATABASE) --views $(CHECK_VIEW_DIR) --threads $(VIEW_CHECK_THREADS) \
    --jobs $(VIEW_CHECK_JOBS)

.PHONY: check-sdc-views check-liberty-clock-arcs check-sdc-views-selftest check-liberty-clock-arcs-selftest

checks: check-sdc-views check-liberty-clock-arcs

check-sdc-views:
	scripts/check_sdc_views.py $(VIEW_CHECK_OPTIONS) --out $(CHECKS_DIR)/sdc_views

check-liberty-clock-arcs:
	scripts/liberty_clock_arcs.py $(VIEW_CHECK_OPTIONS) --out $(CHECKS_DIR)/liberty_clock_arcs

checks-selftest: check-sdc-views-selftest check-liberty-clock-arcs-selftest

# The FAST view with core_fast at 800 ps and one register of a set_max_delay renamed, which must
# fail on setup and on the warning.
check-sdc-views-selftest:
	@mkdir -p $(SELFTEST_DIR)
	sed -f tests/cases/sdc_views_short_period.sed -f tests/cases/sdc_views_unknown_cell.sed \
	    $(CHECK_VIEW_DIR)/dqp_top_FAST.sdc > $(SELFTEST_DIR)/sdc_views_FAST.sdc
	$(call expect_failure,scripts/check_sdc_views.py $(VIEW_CHECK_OPTIONS) --modes FAST \
	    --view-sdc FAST=$(SELFTEST_DIR)/sdc_views_FAST.sdc --out $(SELFTEST_DIR)/sdc_views,check-sdc-views-selftest,FAIL FAST setup)
	@grep -q "FAIL FAST warnings" $(SELFTEST_DIR)/check-sdc-views-selftest.log || \
	    { echo "check-sdc-views-selftest: no failure on the warning"; exit 1; }
	@echo "check-sdc-views-selftest: $$(grep -m 1 "FAIL FAST warnings" $(SELFTEST_DIR)/check-sdc-views-selftest.log | cut -c 1-160)"

# The FAST model at TT with every max arc 1000 ps late and every min arc's value followed by a unit,
# which must fail on the values and on the parse.
check-liberty-clock-arcs-selftest:
	@mkdir -p $(SELFTEST_DIR)
	sed -f tests/cases/liberty_arcs_late_values.sed $(CHECK_VIEW_DIR)/dqp_top_FAST_TT.lib > $(SELFTEST_DIR)/dqp_top_FAST_TT.lib
	$(call expect_failure,scripts/liberty_clock_arcs.py $(VIEW_CHECK_OPTIONS) --modes FAST --corners TT \
	    --lib FAST_TT=$(SELFTEST_DIR)/dqp_top_FAST_TT.lib --out $(SELFTEST_DIR)/liberty_clock_arcs,check-liberty-clock-arcs-selftest,FAIL FAST TT core_fast max positive_unate rise: model 1)
	@grep -q "FAIL FAST TT unparsed arc" $(SELFTEST_DIR)/check-liberty-clock-arcs-selftest.log || \
	    { echo "check-liberty-clock-arcs-selftest: no failure on the unparsed arc"; exit 1; }
	@echo "check-liberty-clock-arcs-selftest: $$(grep -m 1 "FAIL FAST TT unparsed arc" $(SELFTEST_DIR)/check-liberty-clock-arcs-selftest.log | cut -c 1-160)"
