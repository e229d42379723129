BUILD := $(abspath ../build/model)
RUMUR := rumur
CC := cc
THREADS := 4
TIME_LIMIT := 300

RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuttering --colour off
CFLAGS := -O2 -mcx16

.PHONY: all model messages pipeline model-selftest clean

all model: messages pipeline

# TRANSLATE AND COMPILE
# $(1) model source, $(2) name of the verifier under $(BUILD)
define build_verifier
	mkdir -p $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $(BUILD)/$(2).c $(1)
	$(CC) $(CFLAGS) -o $(BUILD)/$(2) $(BUILD)/$(2).c -lpthread
endef

# RUN, EXPECTING NO ERROR
# The verifier must exit 0 within the time limit and print both summary lines. Anything else,
# including output that does not parse, fails.
define expect_pass
	@status=0; \
	timeout $(TIME_LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1 || status=$$?; \
	summary=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.$$' $(BUILD)/$(1).log); \
	if [ $$status -eq 124 ]; then \
	  echo "MODEL FAIL $(1): ran past $(TIME_LIMIT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || [ -z "$$summary" ] || ! grep -q 'No error found\.' $(BUILD)/$(1).log; then \
	  grep -A 3 'error trace for' $(BUILD)/$(1).log; \
	  grep -E 'error\(s\) found|deadlock' $(BUILD)/$(1).log; \
	  echo "MODEL FAIL $(1): exit status $$status, see $(BUILD)/$(1).log"; exit 1; \
	fi; \
	echo "MODEL PASS $(1):$$summary"
endef

# RUN, EXPECTING ONE NAMED ERROR
# $(1) verifier name, $(2) text the error report must contain
define expect_error
	@status=0; \
	timeout $(TIME_LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ] || \
	   ! grep -q 'error(s) found' $(BUILD)/$(1).log || ! grep -qF '$(2)' $(BUILD)/$(1).log; then \
	  echo "SELFTEST FAIL $(1): exit status $$status, expected: $(2)"; exit 1; \
	fi; \
	echo "SELFTEST PASS $(1): $(2)"
endef

# SWITCH ONE RULE OFF
# $(1) model source, $(2) switch, $(3) output source
define switch_on
	mkdir -p $(BUILD)
	sed 's/^  $(2): false;/  $(2): true;/' $(1) > $(3)
	test $$(grep -c '^  $(2): true;' $(3)) -eq 1
endef

# MODELS
messages:
	$(call build_verifier,messages.m,messages)
	$(call expect_pass,messages)

pipeline:
	$(call build_verifier,pipeline.m,pipeline)
	$(call expect_pass,pipeline)

# SELF-TEST
model-selftest:
	$(call switch_on,messages.m,BUG_REPLAY_ALL,$(BUILD)/messages_replay_all.m)
	$(call build_verifier,$(BUILD)/messages_replay_all.m,messages_replay_all)
	$(call expect_error,messages_replay_all,invariant "reads in flight match the returned bits" failed)
	$(call switch_on,messages.m,BUG_NO_DROP,$(BUILD)/messages_no_drop.m)
	$(call build_verifier,$(BUILD)/messages_no_drop.m,messages_no_drop)
	$(call expect_error,messages_no_drop,core took the return of a read sent before its reset)
	$(call switch_on,messages.m,BUG_STALE_LINK,$(BUILD)/messages_stale_link.m)
	$(call build_verifier,$(BUILD)/messages_stale_link.m,messages_stale_link)
	$(call expect_error,messages_stale_link,extension read for a word that is not the head)
	$(call switch_on,pipeline.m,BUG_STALE_LINK,$(BUILD)/pipeline_stale_link.m)
	$(call build_verifier,$(BUILD)/pipeline_stale_link.m,pipeline_stale_link)
	$(call expect_error,pipeline_stale_link,extension read for a word that is not the head)

clean:
	rm -rf $(BUILD)
