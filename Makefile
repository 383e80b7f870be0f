# Chaffinch-KSD: build, test and sign-off entry points

SHELL := /bin/bash
.DEFAULT_GOAL := all
export TMPDIR := /tmp

.PHONY: all test test-model test-function test-flow test-early signoff clean

all: slice-place top-place

include flow/slice.mk
include flow/top.mk
include model/model.mk
include checks/sim.mk
include checks/flat.mk
include checks/physical.mk

CI_OUT = build/ci

# Continuous integration
test: test-model test-function test-flow test-early
	@echo "make test: every step passed"

test-model:
	python3 -m pytest -q tests

SIGNOFF_JOBS ?= 12

test-function:
	signoff run signoff/ksd_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/ksd_top-function
	signoff run signoff/ksd_slice.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/ksd_slice-function

test-flow: slice-place slice-check slice-check-fails

test-early: slice-place top-synth
	signoff run signoff/ksd_slice.toml --early $(SLICE_BUILD)/4_1_global_place.odb --out $(CI_OUT)/ksd_slice-early
	signoff run signoff/ksd_top.toml --early $(TOP_BUILD)/1_synth.v --out $(CI_OUT)/ksd_top-early

# Sign-off of every level from its routed database, then the project's own checks. Every step runs to its
# verdict; the target fails when any of them failed.
OWN_CHECKS = check-scan check-reset check-flat check-physical
signoff: slice-views top-views
	status=0; \
	signoff run signoff/ksd_slice.toml -j $(SIGNOFF_JOBS) || status=1; \
	signoff run signoff/ksd_top.toml -j $(SIGNOFF_JOBS) || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

clean:
	rm -rf build/ksd_slice build/ksd_top build/ci build/model
