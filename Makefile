# Pipestone-AVC build

PROJECT_ROOT := $(abspath .)
BUILD ?= build

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "targets: $(sort $(TARGETS))"
