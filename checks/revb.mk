# Revision B against revision A: changed instances of each database, and clock latency at every clock pin

REVB_CHECK_BUILD ?= build/checks/revb
REVB_CHECK_SLICE_A ?= $(SLICE_BUILD)/6_final.odb
REVB_CHECK_SLICE_B ?= $(REVB_SLICE_BUILD)/6_final.odb
REVB_CHECK_TOP_A ?= $(TOP_BUILD)/6_final.odb
REVB_CHECK_TOP_B ?= $(REVB_TOP_BUILD)/6_final.odb
REVB_CHECK_SLICE_VIEWS_A ?= $(SLICE_BUILD)/views
REVB_CHECK_TOP_DEF_A ?= $(TOP_BUILD)/6_final.def
REVB_CHECK_TOP_DEF_B ?= $(REVB_TOP_BUILD)/6_final.def
REVB_MOVED_PINS = fill_(valid|ready|last|data\[[0-9]+\])
REVB_PIN_SHIFT = $(shell sed -n 's/^set fill_pin_shift //p' eco/ksd_top_revb_config.tcl)
REVB_CHECK_LEVELS ?= slice top
REVB_CHECK_OPENROAD = $(REVB_TASKSET) openroad -no_init -no_splash -threads $(REVB_THREADS) -exit
# Largest latency difference taken as extraction noise (doc/integration.rst, Revision B)
REVB_LATENCY_NOISE_PS ?= 0.5

# Session settings of each level and revision for the latency runs
revb_env_slice_a = KSD_CONFIG=eco/ksd_slice_revb_config.tcl KSD_FLOW=flow KSD_BUILD=$(REVB_CHECK_BUILD)/latency TMPDIR=/tmp
revb_env_slice_b = KSD_CONFIG=eco/ksd_slice_revb_config.tcl KSD_FLOW=flow KSD_BUILD=$(REVB_CHECK_BUILD)/latency TMPDIR=/tmp
revb_top_env = KSD_FLOW=flow KSD_BUILD=$(REVB_CHECK_BUILD)/latency KSD_SLICE_VIEWS=$(1) KSD_SLICE_LEF=$(1)/ksd_slice.lef \
	KSD_SLICE_LIB=$(1)/ksd_slice_SS.lib KSD_RTL="$(TOP_RTL)" KSD_SLICE_RTL="$(TOP_SLICE_FILES)" KSD_THREADS=$(REVB_THREADS) TMPDIR=/tmp
revb_env_top_a = KSD_CONFIG=flow/ksd_top/config.tcl $(call revb_top_env,$(REVB_CHECK_SLICE_VIEWS_A))
revb_env_top_b = KSD_CONFIG=eco/ksd_top_revb_config.tcl $(call revb_top_env,$(REVB_SLICE_VIEWS))
revb_sdc_slice_a = constraints/ksd_slice_func.sdc
revb_sdc_slice_b = constraints/ksd_slice_revb_func.sdc
revb_sdc_top_a = constraints/ksd_top_func.sdc
revb_sdc_top_b = constraints/ksd_top_revb_func.sdc
revb_db_slice_a = $(REVB_CHECK_SLICE_A)
revb_db_slice_b = $(REVB_CHECK_SLICE_B)
revb_db_top_a = $(REVB_CHECK_TOP_A)
revb_db_top_b = $(REVB_CHECK_TOP_B)

# Instance table of a database (1: database, 2: table)
revb_instances = $(REVB_CHECK_OPENROAD) -log $(2).log checks/revb/instances.tcl > /dev/null \
	|| { echo "changes: FAIL, no instance table from $(1), see $(2).log"; exit 1; }
# Latency table of a level and revision (1: level, 2: a or b, 3: database, 4: table)
revb_latency = $(revb_env_$(1)_$(2)) KSD_DB=$(3) KSD_SDC=$(revb_sdc_$(1)_$(2)) KSD_OUT=$(4) \
	$(REVB_CHECK_OPENROAD) -log $(4).log checks/revb/latency.tcl > /dev/null \
	|| { echo "latency: FAIL, no latency table from $(3), see $(4).log"; exit 1; }

.PHONY: check-revb-changes check-revb-changes-fails check-revb-latency check-revb-latency-fails check-revb-pins \
	check-revb-pins-fails

# The top's pins. The sign-off's frozen pin_order puts the pins of the long arm's inner north edge
# (y = 148.84 um, facing the array) on the bottom edge with the outer south edge's (y = 0), so in its
# order the moved fill pins fall between the digit and credit pins above them (signoff/pending,
# ksd_top_revb:frozen). This check stands in for it: every other pin stays, and the moved pins keep
# their edge, layer and order.
check-revb-pins:
	@mkdir -p $(REVB_CHECK_BUILD)
	python3 checks/revb/pins.py --start $(REVB_CHECK_TOP_DEF_A) --final $(REVB_CHECK_TOP_DEF_B) \
		--moved '$(REVB_MOVED_PINS)' --shift-um $(REVB_PIN_SHIFT) --report $(REVB_CHECK_BUILD)/pins_top.txt

# It must fail when two fill pins trade places
check-revb-pins-fails:
	@mkdir -p $(REVB_CHECK_BUILD)/fails
	python3 checks/revb/spoil_pins.py $(REVB_CHECK_TOP_DEF_B) $(REVB_CHECK_BUILD)/fails/pins.def 'fill_data[3]' 'fill_data[7]'
	! python3 checks/revb/pins.py --start $(REVB_CHECK_TOP_DEF_A) --final $(REVB_CHECK_BUILD)/fails/pins.def \
		--moved '$(REVB_MOVED_PINS)' --shift-um $(REVB_PIN_SHIFT) --report $(REVB_CHECK_BUILD)/fails/pins.txt \
		> $(REVB_CHECK_BUILD)/fails/pins.log
	grep -q "^pins: FAIL, moved pins out of their order" $(REVB_CHECK_BUILD)/fails/pins.log
	@echo "check-revb-pins-fails: PASS, the check failed on the spoiled pins"

# Each level runs to its verdict; the target fails when any level failed
check-revb-changes:
	@mkdir -p $(REVB_CHECK_BUILD)/changes
	status=0; \
	for level in $(REVB_CHECK_LEVELS); do \
		case $$level in slice) a=$(REVB_CHECK_SLICE_A); b=$(REVB_CHECK_SLICE_B);; top) a=$(REVB_CHECK_TOP_A); b=$(REVB_CHECK_TOP_B);; esac; \
		out=$(REVB_CHECK_BUILD)/changes/$$level; \
		( KSD_DB=$$a KSD_OUT=$$out.a.tsv $(call revb_instances,$$a,$$out.a.tsv) ) \
		&& ( KSD_DB=$$b KSD_OUT=$$out.b.tsv $(call revb_instances,$$b,$$out.b.tsv) ) \
		&& python3 checks/revb/changes.py --level $$level --start $$out.a.tsv --final $$out.b.tsv --report $$out.txt \
		|| status=1; \
	done; \
	exit $$status

check-revb-latency:
	@mkdir -p $(REVB_CHECK_BUILD)/latency
	status=0; \
	for level in $(REVB_CHECK_LEVELS); do \
		out=$(REVB_CHECK_BUILD)/latency/$$level; \
		case $$level in \
			slice) ( $(call revb_latency,slice,a,$(revb_db_slice_a),$$out.a.tsv) ) \
				&& ( $(call revb_latency,slice,b,$(revb_db_slice_b),$$out.b.tsv) ) || { status=1; continue; };; \
			top) ( $(call revb_latency,top,a,$(revb_db_top_a),$$out.a.tsv) ) \
				&& ( $(call revb_latency,top,b,$(revb_db_top_b),$$out.b.tsv) ) || { status=1; continue; };; \
		esac; \
		python3 checks/revb/latency.py --level $$level --a $$out.a.tsv --b $$out.b.tsv \
			--noise-ps $(REVB_LATENCY_NOISE_PS) --report $$out.txt || status=1; \
	done; \
	exit $$status

# Each check must fail on a spoiled revision B slice: 11% of its instances moved by a site, and its
# busiest clock buffer made smaller
REVB_FAILS = $(REVB_CHECK_BUILD)/fails
check-revb-changes-fails: $(REVB_CHECK_SLICE_B)
	@mkdir -p $(REVB_FAILS)
	KSD_DB=$(REVB_CHECK_SLICE_B) KSD_OUT=$(REVB_FAILS)/moved.odb $(REVB_CHECK_OPENROAD) -log $(REVB_FAILS)/moved.log \
		checks/revb/spoil_moves.tcl > /dev/null
	! $(MAKE) --no-print-directory check-revb-changes REVB_CHECK_LEVELS=slice REVB_CHECK_SLICE_B=$(REVB_FAILS)/moved.odb \
		REVB_CHECK_BUILD=$(REVB_FAILS) > $(REVB_FAILS)/changes.log 2>&1
	grep -q "^changes slice: FAIL, .* (1[0-9]\.[0-9]*%, limit 10%)" $(REVB_FAILS)/changes.log
	@echo "check-revb-changes-fails: PASS, the check failed on the spoiled database"

check-revb-latency-fails: $(REVB_CHECK_SLICE_B)
	@mkdir -p $(REVB_FAILS)
	KSD_DB=$(REVB_CHECK_SLICE_B) KSD_OUT=$(REVB_FAILS)/clock.odb $(REVB_CHECK_OPENROAD) -log $(REVB_FAILS)/clock.log \
		checks/revb/spoil_clock.tcl > /dev/null
	! $(MAKE) --no-print-directory check-revb-latency REVB_CHECK_LEVELS=slice REVB_CHECK_SLICE_B=$(REVB_FAILS)/clock.odb \
		REVB_CHECK_BUILD=$(REVB_FAILS) > $(REVB_FAILS)/latency.log 2>&1
	grep -q "^latency slice: FAIL, .* [1-9][0-9]* over $(REVB_LATENCY_NOISE_PS) ps" $(REVB_FAILS)/latency.log
	@echo "check-revb-latency-fails: PASS, the check failed on the spoiled database"
