# Physical targets of the routed slice and the top: utilization, channels, pin sides, Vt mix, IR share

PHYSICAL_BUILD ?= build/checks/physical
PHYSICAL_SLICE_DB ?= build/ksd_slice/6_final.odb
PHYSICAL_TOP_DB ?= build/ksd_top/6_final.odb
PHYSICAL_SLICE_SIGNOFF ?= build/signoff/ksd_slice
PHYSICAL_OPENROAD = openroad -no_init -no_splash -threads 2 -exit

.PHONY: check-physical check-physical-fails check-top-ir

# The top's IR share comes from a run of our own (check-top-ir). A failed run leaves no summary, which
# the check then refuses, so that the other items still print. PHYSICAL_TOP_IR_RUN=0 reads the summary
# of a run made just before (make signoff runs it beside the top's sign-off).
PHYSICAL_TOP_IR_RUN ?= 1
check-physical:
	$(if $(filter 1,$(PHYSICAL_TOP_IR_RUN)),-$(MAKE) --no-print-directory check-top-ir)
	python3 checks/physical/check_physical.py --build $(PHYSICAL_BUILD) \
		--slice-db $(PHYSICAL_SLICE_DB) --top-db $(PHYSICAL_TOP_DB) \
		--slice-signoff $(PHYSICAL_SLICE_SIGNOFF) --top-ir $(PHYSICAL_TOP_IR)

# Static drop of the routed top with each slice's power spread over the vias onto its M6 pins, at the
# power of the slice's own sign-off run. Sign-off's ir check hands each slice's power to one node at
# its centre, so its figure for the top stands open and this run takes its place.
PHYSICAL_TOP_IR ?= $(PHYSICAL_BUILD)/top_ir
PHYSICAL_SLICE_VIEWS ?= build/ksd_slice/views
PHYSICAL_TOP_IR_CPUS ?= 12-14
PHYSICAL_TOP_ENV = KSD_CONFIG=flow/ksd_top/config.tcl KSD_BUILD=$(PHYSICAL_TOP_IR) KSD_FLOW=flow \
	KSD_SLICE_VIEWS=$(PHYSICAL_SLICE_VIEWS) KSD_SLICE_LEF=$(PHYSICAL_SLICE_VIEWS)/ksd_slice.lef \
	KSD_SLICE_LIB=$(PHYSICAL_SLICE_VIEWS)/ksd_slice_SS.lib KSD_RTL="$(TOP_RTL)" KSD_SLICE_RTL="$(TOP_SLICE_FILES)" \
	KSD_THREADS=4 TMPDIR=/tmp
PHYSICAL_SLICE_POWER = python3 -c 'import json, sys; print(float(json.load(open(sys.argv[1]))["figures"]["power_mw"]))'

check-top-ir:
	@mkdir -p $(PHYSICAL_TOP_IR)/reports
	rm -f $(PHYSICAL_TOP_IR)/reports/ir_summary.txt
	slice_mw=$$($(PHYSICAL_SLICE_POWER) $(PHYSICAL_SLICE_SIGNOFF)/report.json) \
		|| { echo "top IR: FAIL, no power_mw in $(PHYSICAL_SLICE_SIGNOFF)/report.json"; exit 1; }; \
	KSD_SLICE_MW=$$slice_mw KSD_IR_DB=$(PHYSICAL_TOP_DB) $(PHYSICAL_TOP_ENV) taskset -c $(PHYSICAL_TOP_IR_CPUS) \
		openroad -no_init -no_splash -threads 4 -exit -log $(PHYSICAL_TOP_IR)/ir.log flow/ksd_top/ir.tcl > /dev/null \
		|| { tail -n 20 $(PHYSICAL_TOP_IR)/ir.log; echo "top IR: FAIL, see $(PHYSICAL_TOP_IR)/ir.log"; exit 1; }
	cat $(PHYSICAL_TOP_IR)/reports/ir_summary.txt

# Spoiled copies: a slice with five points of cell area removed, 40% of its cells in SLVT and one north
# pin moved south; a top with slice 2 moved 4 um east and one digit pin of slice 5 in front of slice 6;
# a slice sign-off run with 0.7% of drop on VDD and 0.5% on VSS; a top IR run with 2.6% on VDD and 2.2%
# on VSS. Each must be refused for its own fault.
PHYSICAL_SPOILED = $(PHYSICAL_BUILD)/spoiled
check-physical-fails:
	@mkdir -p $(PHYSICAL_SPOILED)
	test -f $(PHYSICAL_TOP_IR)/reports/ir_summary.txt || $(MAKE) --no-print-directory check-top-ir
	KSD_CHECK_DB=$(PHYSICAL_SLICE_DB) KSD_SPOILED_DB=$(PHYSICAL_SPOILED)/slice.odb \
		$(PHYSICAL_OPENROAD) -log $(PHYSICAL_SPOILED)/spoil_slice.log checks/physical/spoil_slice.tcl > /dev/null
	KSD_CHECK_DB=$(PHYSICAL_TOP_DB) KSD_SPOILED_DB=$(PHYSICAL_SPOILED)/top.odb \
		$(PHYSICAL_OPENROAD) -log $(PHYSICAL_SPOILED)/spoil_top.log checks/physical/spoil_top.tcl > /dev/null
	python3 checks/physical/spoil_ir.py $(PHYSICAL_SLICE_SIGNOFF) $(PHYSICAL_SPOILED)/signoff_slice 0.7 0.5 \
		$(PHYSICAL_SPOILED)/slice.odb
	python3 checks/physical/spoil_top_ir.py $(PHYSICAL_TOP_IR) $(PHYSICAL_SPOILED)/top_ir 2.6 2.2 $(PHYSICAL_SPOILED)/top.odb
	! python3 checks/physical/check_physical.py --build $(PHYSICAL_SPOILED)/check \
		--slice-db $(PHYSICAL_SPOILED)/slice.odb --top-db $(PHYSICAL_SPOILED)/top.odb \
		--slice-signoff $(PHYSICAL_SPOILED)/signoff_slice --top-ir $(PHYSICAL_SPOILED)/top_ir \
		> $(PHYSICAL_SPOILED)/check.txt
	grep -q '^physical utilization: FAIL ' $(PHYSICAL_SPOILED)/check.txt
	grep -q '^physical vt/slice: FAIL 4[0-9]\.' $(PHYSICAL_SPOILED)/check.txt
	grep -q '^physical vt/block: FAIL ' $(PHYSICAL_SPOILED)/check.txt
	grep -q '^physical pins/slice: FAIL 1 of ' $(PHYSICAL_SPOILED)/check.txt
	grep -qE '^physical channels: FAIL 1[56]\.[0-9]{3} um widest, slices 1-2' $(PHYSICAL_SPOILED)/check.txt
	grep -q '^physical pins/top: FAIL 1 of ' $(PHYSICAL_SPOILED)/check.txt
	grep -q '^physical ir/slice/VDD: FAIL 0\.700% ' $(PHYSICAL_SPOILED)/check.txt
	grep -q '^physical ir/slice/VSS: PASS 0\.500% ' $(PHYSICAL_SPOILED)/check.txt
	grep -q '^physical ir/top/VDD: FAIL 2\.600% ' $(PHYSICAL_SPOILED)/check.txt
	grep -q '^physical ir/top/VSS: PASS 2\.200% ' $(PHYSICAL_SPOILED)/check.txt
	grep -q '^physical ir/total/VDD: FAIL 3\.300% ' $(PHYSICAL_SPOILED)/check.txt
	grep -q '^physical ir/total/VSS: PASS 2\.700% ' $(PHYSICAL_SPOILED)/check.txt
	grep -q '^physical: FAIL' $(PHYSICAL_SPOILED)/check.txt
	@echo "check-physical-fails: every spoiled input was refused"
