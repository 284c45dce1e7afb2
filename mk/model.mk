# Protocol models

RUMUR ?= rumur
ifeq ($(origin CC),default)
CC = gcc
endif
PYTHON ?= python3
MODEL_THREADS ?= 8
MODEL_DIR ?= $(BUILD)/model
MODEL_RUN = $(PYTHON) formal/run_model.py --rumur $(RUMUR) --cc $(CC) \
	--threads $(MODEL_THREADS) --out-dir $(MODEL_DIR)

TARGETS += model model-faults

.PHONY: model model-faults

# Check both models, message protocol first
model:
	$(MODEL_RUN) formal/avc_messages.m
	$(MODEL_RUN) formal/avc_slice_pipe.m

# Check that each broken variant ends as its model says
model-faults:
	$(MODEL_RUN) --faults formal/avc_messages.m
	$(MODEL_RUN) --faults formal/avc_slice_pipe.m
