# magdeburg-xcorr top-level make file
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
BUILD ?= build
PYTHON ?= python3
export TMPDIR ?= /tmp

# Each fragment appends its CI checks to CI_TARGETS and its release runs to
# FULL_TARGETS, and names in CI_KNOWN_FAIL the checks that fail for a reason
# listed in the README's known issues. A CI entry is a lane of targets joined by
# commas, run in order, and the lanes run side by side.
comma := ,
empty :=
space := $(empty) $(empty)
CI_TARGETS :=
CI_KNOWN_FAIL :=
FULL_TARGETS :=

.PHONY: ci full

include $(sort $(wildcard mk/*.mk))

ci:
	KNOWN_FAIL="$(CI_KNOWN_FAIL)" scripts/run_checks.sh $(CI_TARGETS)

full: $(FULL_TARGETS)

$(BUILD):
	mkdir -p $@
