# Physical targets of the routed slice and the top: utilization, channels, pin sides, Vt mix, IR share

PHYSICAL_BUILD ?= build/checks/physical
PHYSICAL_SLICE_DB ?= build/ksd_slice/6_final.odb
PHYSICAL_TOP_DB ?= build/ksd_top/6_final.odb
PHYSICAL_SLICE_SIGNOFF ?= build/signoff/ksd_slice
PHYSICAL_TOP_SIGNOFF ?= build/signoff/ksd_top
PHYSICAL_OPENROAD = openroad -no_init -no_splash -threads 2 -exit

.PHONY: check-physical check-physical-fails

check-physical:
	python3 checks/physical/check_physical.py --build $(PHYSICAL_BUILD) \
		--slice-db $(PHYSICAL_SLICE_DB) --top-db $(PHYSICAL_TOP_DB) \
		--slice-signoff $(PHYSICAL_SLICE_SIGNOFF) --top-signoff $(PHYSICAL_TOP_SIGNOFF)

# Spoiled copies: a slice with five points of cell area removed, 40% of its cells in SLVT and one north
# pin moved south; a top with slice 2 moved 4 um east and one digit pin of slice 5 in front of slice 6;
# a slice sign-off run with 0.7% of drop on VDD and 0.5% on VSS. Each must be refused for its own fault.
PHYSICAL_SPOILED = $(PHYSICAL_BUILD)/spoiled
check-physical-fails:
	@mkdir -p $(PHYSICAL_SPOILED)
	KSD_CHECK_DB=$(PHYSICAL_SLICE_DB) KSD_SPOILED_DB=$(PHYSICAL_SPOILED)/slice.odb \
		$(PHYSICAL_OPENROAD) -log $(PHYSICAL_SPOILED)/spoil_slice.log checks/physical/spoil_slice.tcl > /dev/null
	KSD_CHECK_DB=$(PHYSICAL_TOP_DB) KSD_SPOILED_DB=$(PHYSICAL_SPOILED)/top.odb \
		$(PHYSICAL_OPENROAD) -log $(PHYSICAL_SPOILED)/spoil_top.log checks/physical/spoil_top.tcl > /dev/null
	python3 checks/physical/spoil_ir.py $(PHYSICAL_SLICE_SIGNOFF) $(PHYSICAL_SPOILED)/signoff_slice 0.7 0.5 \
		$(PHYSICAL_SPOILED)/slice.odb
	! python3 checks/physical/check_physical.py --build $(PHYSICAL_SPOILED)/check \
		--slice-db $(PHYSICAL_SPOILED)/slice.odb --top-db $(PHYSICAL_SPOILED)/top.odb \
		--slice-signoff $(PHYSICAL_SPOILED)/signoff_slice --top-signoff $(PHYSICAL_TOP_SIGNOFF) \
		> $(PHYSICAL_SPOILED)/check.txt
	grep -q '^physical utilization: FAIL ' $(PHYSICAL_SPOILED)/check.txt
	grep -q '^physical vt/slice: FAIL 4[0-9]\.' $(PHYSICAL_SPOILED)/check.txt
	grep -q '^physical vt/block: FAIL ' $(PHYSICAL_SPOILED)/check.txt
	grep -q '^physical pins/slice: FAIL 1 of ' $(PHYSICAL_SPOILED)/check.txt
	grep -q '^physical channels: FAIL 15\.98[0-9] um widest, slices 1-2' $(PHYSICAL_SPOILED)/check.txt
	grep -q '^physical pins/top: FAIL 1 of ' $(PHYSICAL_SPOILED)/check.txt
	grep -q '^physical ir/slice/VDD: FAIL 0\.700% ' $(PHYSICAL_SPOILED)/check.txt
	grep -q '^physical ir/slice/VSS: PASS 0\.500% ' $(PHYSICAL_SPOILED)/check.txt
	grep -q '^physical: FAIL' $(PHYSICAL_SPOILED)/check.txt
	@echo "check-physical-fails: every spoiled input was refused"
