# Chaffinch-KSD: build, test and sign-off entry points

SHELL := /bin/bash
.DEFAULT_GOAL := all
export TMPDIR := /tmp

.PHONY: all test test-rest test-model test-function test-function-top test-function-slice test-flow test-early test-capture signoff clean

all: slice-place top-place

include flow/slice.mk
include flow/top.mk
include eco/revb.mk
include model/model.mk
include checks/sim.mk
include checks/flat.mk
include checks/physical.mk
include checks/revb.mk
include checks/window.mk
include checks/capture.mk

CI_OUT = build/ci

# Continuous integration
# The top's function run takes most of the time, and most of that in one proof on a single core. It runs
# on 7 cores beside the other steps, which run in turn on 8 (the slice flow's threads, then the other
# sign-off runs), so CI takes at most 15 cores and its time is about that of the top's run alone.
CI_TOP_JOBS ?= 7
CI_JOBS ?= 8

test:
	$(MAKE) --no-print-directory -j 2 -O test-function-top test-rest
	@echo "make test: every step passed"

test-rest: test-model .WAIT check-window .WAIT test-flow .WAIT test-early .WAIT test-capture .WAIT test-function-slice

test-model:
	python3 -m pytest -q tests

test-function: test-function-top test-function-slice

test-function-top:
	signoff run signoff/ksd_top.toml --only lock,design,bench,coverage,mutants -j $(CI_TOP_JOBS) --out $(CI_OUT)/ksd_top-function

test-function-slice:
	signoff run signoff/ksd_slice.toml --only lock,design,bench,mutants -j $(CI_JOBS) --out $(CI_OUT)/ksd_slice-function

test-flow: slice-place slice-check slice-check-fails

# The reset capture check on the top's synthesis of test-early
test-capture:
	$(MAKE) --no-print-directory check-reset-capture check-reset-capture-fails CAPTURE_NETLISTS=$(TOP_PLAN_BUILD)/1_synth.v \
		CAPTURE_SYNCHRONIZERS=$(TOP_PLAN_BUILD)/synchronizers.txt

# The top's synthesis against the planned slice abstract, in a folder of its own
TOP_PLAN_BUILD = $(CI_OUT)/ksd_top_plan
test-early: slice-place
	$(MAKE) --no-print-directory top-synth TOP_SLICE_PLAN=1 TOP_BUILD=$(TOP_PLAN_BUILD)
	signoff run signoff/ksd_slice.toml --early $(SLICE_BUILD)/4_1_global_place.odb -j $(CI_JOBS) --out $(CI_OUT)/ksd_slice-early
	signoff run signoff/ksd_top.toml --early $(TOP_PLAN_BUILD)/1_synth.v -j $(CI_JOBS) --out $(CI_OUT)/ksd_top-early

# Sign-off of every level from its routed database, then the project's own checks. The top's sign-off
# of both revisions, one after the other, runs beside one chain of the rest: the simulations, the
# slice's sign-off, flat timing and revision B's slice and checks. The physical
# check, with the top's IR run at the slice's power, reads the slice's sign-off, so it comes last. Two
# lines at once keep the memory in bounds: the top's run takes 13 to 21 GB and up to 3 GB for each
# logic proof that it runs at once, and the IR run 9.4 GB; with the IR run beside them and a CI run on
# the same machine, the kernel stopped the top's run for lack of memory (run top-route-4). Every step
# runs to its verdict, and the target fails when any of them failed.
SIGNOFF_TOP_JOBS ?= 7
SIGNOFF_SLICE_JOBS ?= 3
SIGNOFF_FLAGS ?=
.PHONY: signoff-slice signoff-top signoff-tops signoff-rest signoff-revb-slice signoff-revb-top
signoff-slice:
	signoff run signoff/ksd_slice.toml -j $(SIGNOFF_SLICE_JOBS) $(SIGNOFF_FLAGS)
signoff-revb-slice:
	signoff run signoff/ksd_slice_revb.toml -j $(SIGNOFF_SLICE_JOBS) $(SIGNOFF_FLAGS)
signoff-top:
	signoff run signoff/ksd_top.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_FLAGS)
signoff-revb-top:
	signoff run signoff/ksd_top_revb.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_FLAGS)
signoff-tops:
	status=0; \
	for step in signoff-top signoff-revb-top; do $(MAKE) --no-print-directory $$step || status=1; done; \
	exit $$status
signoff-rest:
	status=0; \
	for step in check-window check-scan check-reset check-reset-capture signoff-slice check-flat signoff-revb-slice check-revb-changes check-revb-latency check-revb-pins; do \
		$(MAKE) --no-print-directory $$step || status=1; \
	done; \
	exit $$status

signoff: slice-views top-views revb-slice-views revb-top-views
	status=0; \
	$(MAKE) -k -j 2 -O --no-print-directory signoff-tops signoff-rest || status=1; \
	$(MAKE) --no-print-directory check-physical || status=1; \
	exit $$status

clean:
	rm -rf build/ksd_slice build/ksd_top build/ci build/model
