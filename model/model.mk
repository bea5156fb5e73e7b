# Protocol models

# Keep the including Makefile's default goal
model_saved_goal := $(.DEFAULT_GOAL)

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16
PYTHON ?= python3

# Check one model: run name, model file, sed edit of its constants, expected outcome.
# An expected outcome other than pass is the message that the changed model must report.
define model_run
	@echo "model $(1): generating and compiling"
	@sed -e '$(3)' $(MODEL_DIR)/$(2).m > $(MODEL_BUILD)/$(1).m
	@$(RUMUR) --threads $(MODEL_THREADS) -o $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	@$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@echo "model $(1): checking"
	@status=0; \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$?; \
	grep -E '^[[:space:]]+[0-9]+ states, ' $(MODEL_BUILD)/$(1).log | sed -e 's/^[[:space:]]*/model $(1): /'; \
	if [ $$status -eq 124 ]; then \
	  echo "model $(1): FAIL, no result within $(MODEL_TIME_LIMIT) s"; exit 1; \
	elif [ '$(4)' = pass ]; then \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	    echo "model $(1): PASS"; \
	  else \
	    echo "model $(1): FAIL, see $(MODEL_BUILD)/$(1).log"; exit 1; \
	  fi; \
	elif [ $$status -eq 1 ] && grep -qF '$(4)' $(MODEL_BUILD)/$(1).log; then \
	  echo "model $(1): PASS, finds \"$(4)\""; \
	else \
	  echo "model $(1): FAIL, expected \"$(4)\", see $(MODEL_BUILD)/$(1).log"; exit 1; \
	fi
endef

.PHONY: model model-tools model-reference

model-tools:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found, install the Debian package rumur"; exit 1; }
	@command -v $(MODEL_CC) > /dev/null || { echo "model: C compiler $(MODEL_CC) not found"; exit 1; }
	@command -v timeout > /dev/null || { echo "model: timeout not found"; exit 1; }
	@mkdir -p $(MODEL_BUILD)

model: model-tools
	$(call model_run,flow_control,flow_control,,pass)
	$(call model_run,flow_control_two_pages,flow_control,s/^  PAGE_CHANNELS: 2;/  PAGE_CHANNELS: 1;/,pass)
	$(call model_run,flow_control_pulsed_credits,flow_control,s/^  COUNT_COMMITTED_CREDITS: true;/  COUNT_COMMITTED_CREDITS: false;/,an idle channel settles at one credit)
	$(call model_run,flow_control_short_hold,flow_control,s/^  HOLD_OUTLASTS_CHECK: true;/  HOLD_OUTLASTS_CHECK: false;/,grant of a channel after its XOFF had its bound)
	$(call model_run,flow_control_wide_former,flow_control,s/^  FORMER_ROOM: IN_FLIGHT_RESERVE;/  FORMER_ROOM: IN_FLIGHT_RESERVE + 1;/,credits never exceed free blocks)
	$(call model_run,queue_pipeline,queue_pipeline,,pass)
	$(call model_run,queue_pipeline_three_channels,queue_pipeline,s/^  CHANNELS: 2;/  CHANNELS: 3;/,pass)
	$(call model_run,queue_pipeline_six_blocks,queue_pipeline,s/^  BLOCKS: 4;/  BLOCKS: 6;/,pass)
	$(call model_run,queue_pipeline_no_enqueue_forward,queue_pipeline,s/^  FORWARD_ENQUEUE: true;/  FORWARD_ENQUEUE: false;/,every block is in exactly one place)
	$(call model_run,queue_pipeline_no_link_forward,queue_pipeline,s/^  FORWARD_LINK: true;/  FORWARD_LINK: false;/,every block is in exactly one place)
	@echo "model: all runs gave their expected result"

model-reference:
	@echo "model-reference: running the reference model tests"
	$(PYTHON) -m pytest -q -p no:cacheprovider $(MODEL_DIR)/test_ilkn_model.py

.DEFAULT_GOAL := $(model_saved_goal)
