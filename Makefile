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

# Sign-off of every level from its routed database, then the project's own checks. The two sign-off
# runs and the simulations and flat timing go side by side; the physical check reads both sign-off
# runs, so it comes last. Every step runs to its verdict, and the target fails when any of them failed.
.PHONY: signoff-slice signoff-top
signoff-slice:
	signoff run signoff/ksd_slice.toml -j $(SIGNOFF_JOBS)
signoff-top:
	signoff run signoff/ksd_top.toml -j $(SIGNOFF_JOBS)

signoff: slice-views top-views
	status=0; \
	$(MAKE) -k -j 5 -O --no-print-directory signoff-slice signoff-top check-scan check-reset check-flat || status=1; \
	$(MAKE) --no-print-directory check-physical || status=1; \
	exit $$status

clean:
	rm -rf build/ksd_slice build/ksd_top build/ci build/model
