# Murphi protocol models, run from the repository root with `make model`

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/murphi
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
MODEL_CC ?= gcc
MODEL_CFLAGS ?= -O2 -mcx16

# Configurations
# Each names its model, the constants that it changes, and either pass or the
# property that must fail.

MODEL_CONFIGS := \
	window \
	window_two_sources \
	window_reopen_old_base \
	pipeline \
	pipeline_two_sources \
	pipeline_cursor_wrap \
	pipeline_stamp_at_issue \
	pipeline_no_grants \
	pipeline_room_without_read

model_window_source := window
model_window_expect := pass
model_window_set :=

model_window_two_sources_source := window
model_window_two_sources_expect := pass
model_window_two_sources_set := SOURCE_COUNT=2 WINDOW=2 SEQUENCE_SPACE=8 GHOST_SPACE=16 \
	LIFETIME=4 GRANT_SPACE=8 GRANT_LIMIT=2 NONPOSTED_CREDITS=2 \
	POSTED_ONLY_FRAMES=false REOPEN=false

model_window_reopen_old_base_source := window
model_window_reopen_old_base_expect := frame from an earlier session accepted
model_window_reopen_old_base_set := REOPEN_STEP=0

model_pipeline_source := pipeline
model_pipeline_expect := pass
model_pipeline_set :=

model_pipeline_two_sources_source := pipeline
model_pipeline_two_sources_expect := pass
model_pipeline_two_sources_set := SOURCE_COUNT=2 WINDOW=2 COMPLETIONS=false

model_pipeline_cursor_wrap_source := pipeline
model_pipeline_cursor_wrap_expect := TLP released twice
model_pipeline_cursor_wrap_set := CURSOR_STOP=false DRAIN_CHECK=false

model_pipeline_stamp_at_issue_source := pipeline
model_pipeline_stamp_at_issue_expect := window drains
model_pipeline_stamp_at_issue_set := STAMP_AT_ISSUE=true

model_pipeline_no_grants_source := pipeline
model_pipeline_no_grants_expect := window drains
model_pipeline_no_grants_set := GRANTS=false

model_pipeline_room_without_read_source := pipeline
model_pipeline_room_without_read_expect := queue overflow
model_pipeline_room_without_read_set := ROOM_COUNTS_READ=false

# One configuration
# A configuration that is expected to fail runs on one thread, so that the
# search is breadth first and its trace is a shortest one. A time-out, a
# missing constant or any other failure counts against it.

model_failure_lines := Assertion failed|invariant ".*" failed|liveness property ".*" violated|^[[:space:]]*deadlock$$$$

define model_rule
.PHONY: model-$(1)
model-$(1): $(MODEL_DIR)/$(model_$(1)_source).m
	@mkdir -p $(MODEL_BUILD)
	@sed -e '' $(foreach setting,$(model_$(1)_set),-e 's/^\( *$(firstword $(subst =, ,$(setting))):\).*;/\1 $(lastword $(subst =, ,$(setting)));/') \
		$$< > $(MODEL_BUILD)/$(1).m
	@for setting in $(model_$(1)_set); do \
		grep -q "^ *$$$${setting%%=*}: $$$${setting#*=};" $(MODEL_BUILD)/$(1).m || \
			{ echo "model $(1): no constant $$$${setting%%=*}"; exit 1; }; \
	done
	@rumur --quiet \
		--threads $(if $(filter pass,$(model_$(1)_expect)),$(MODEL_THREADS),1) \
		--output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	@$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@status=0; \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$$$?; \
	explored=$$$$(sed -n '/^State Space Explored/{n;n;s/^[[:space:]]*//;p}' $(MODEL_BUILD)/$(1).log); \
	failure=$$$$(grep -m1 -E '$(model_failure_lines)' $(MODEL_BUILD)/$(1).log | sed 's/^[[:space:]]*//'); \
	if [ $$$$status -eq 124 ]; then \
		echo "model $(1): FAIL, ran past $(MODEL_TIME_LIMIT) s"; exit 1; \
	elif [ "$(model_$(1)_expect)" = pass ]; then \
		if [ $$$$status -eq 0 ] && [ -z "$$$$failure" ] && grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
			echo "model $(1): pass, $$$$explored"; \
		else \
			sed -E -n '/$(model_failure_lines)/,/^=====/p' $(MODEL_BUILD)/$(1).log | grep -v ':Undefined$$$$'; \
			echo "model $(1): FAIL, $$$${failure:-exit status $$$$status}"; \
			exit 1; \
		fi; \
	elif [ $$$$status -ne 0 ] && echo "$$$$failure" | grep -q -F -e ': $(model_$(1)_expect)' -e '"$(model_$(1)_expect)"'; then \
		sed -E -n '/$(model_failure_lines)/,/^=====/p' $(MODEL_BUILD)/$(1).log | grep -v ':Undefined$$$$'; \
		echo "model $(1): fails \"$(model_$(1)_expect)\" as expected, $$$$explored"; \
	else \
		echo "model $(1): FAIL, expected \"$(model_$(1)_expect)\" to fail but got $$$${failure:-exit status $$$$status}"; \
		exit 1; \
	fi
endef

$(foreach config,$(MODEL_CONFIGS),$(eval $(call model_rule,$(config))))

# All configurations
# They run one after another within the thread budget, and every one runs
# even when an earlier one fails.

.PHONY: model
model:
	@failed=; \
	for config in $(MODEL_CONFIGS); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) model-$$config || failed="$$failed $$config"; \
	done; \
	if [ -n "$$failed" ]; then echo "model: FAIL:$$failed"; exit 1; fi; \
	echo "model: every configuration gave its expected result"
