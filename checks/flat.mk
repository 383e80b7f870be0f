# Flat timing of ksd_top across the hierarchy

FLAT_BUILD ?= build/checks/flat
FLAT_TOP_NETLIST ?= build/ksd_top/6_final.v
FLAT_TOP_SPEF ?= build/ksd_top/6_final.spef
FLAT_SLICE_NETLIST ?= build/ksd_slice/6_final.v
FLAT_SLICE_SPEF ?= build/ksd_slice/6_final.spef
FLAT_SDC_FUNC ?= constraints/ksd_top_func.sdc
FLAT_SDC_SHIFT ?= constraints/ksd_top_shift.sdc
FLAT_CTS_DB ?= build/ksd_top/5_cts.odb
# Ideal clocks only to look at data paths before the top has a tree; the skew check then fails
FLAT_CLOCKS ?= propagated
# One sta session per mode and corner, each on a core of its own
FLAT_CORES ?= 11 12 13 14

FLAT_RUN = python3 checks/flat_timing/flat.py --cores $(FLAT_CORES) --clocks $(FLAT_CLOCKS) --slice-netlist $(FLAT_SLICE_NETLIST) \
	--slice-spef $(FLAT_SLICE_SPEF) --sdc-func $(FLAT_SDC_FUNC) --sdc-shift $(FLAT_SDC_SHIFT)

.PHONY: check-flat check-flat-cts check-flat-fails

check-flat:
	$(FLAT_RUN) --out $(FLAT_BUILD)/final --top-netlist $(FLAT_TOP_NETLIST) --top-spef $(FLAT_TOP_SPEF)

# After the top's tree and before routing, with the top's parasitics estimated from its placement.
# The database is read as it stands and never rebuilt from here.
FLAT_UNROUTED = $(FLAT_BUILD)/unrouted/$(basename $(notdir $(FLAT_CTS_DB)))

check-flat-cts:
	@test -f $(FLAT_CTS_DB) || { echo "flat: FAIL, $(FLAT_CTS_DB) is missing"; exit 1; }
	@mkdir -p $(FLAT_UNROUTED)
	FLAT_TOP_DB=$(FLAT_CTS_DB) FLAT_UNROUTED=$(FLAT_UNROUTED) taskset -c $(lastword $(FLAT_CORES)) \
		openroad -no_init -no_splash -threads 1 -exit checks/flat_timing/unrouted_top.tcl > $(FLAT_UNROUTED)/unrouted_top.log 2>&1 \
		|| { echo "flat: FAIL, no netlist from $(FLAT_CTS_DB), see $(FLAT_UNROUTED)/unrouted_top.log"; exit 1; }
	$(FLAT_RUN) --out $(FLAT_UNROUTED)/run --top-netlist $(FLAT_UNROUTED)/ksd_top.v --top-spef $(FLAT_UNROUTED)/ksd_top.spef \
		--note "top parasitics estimated from the placement in $(FLAT_CTS_DB)"

# The check must fail on a 300 ps clock, on a SPEF path that matches no slice and on a missing SPEF
FLAT_FAILS = $(FLAT_BUILD)/fails

check-flat-fails:
	@mkdir -p $(FLAT_FAILS)
	sed 's/^\(\s*set core_period\) 943$$/\1 300/' constraints/ksd_top.sdc > $(FLAT_FAILS)/ksd_top.sdc
	grep -q "set core_period 300" $(FLAT_FAILS)/ksd_top.sdc
	sed 's|^source constraints/ksd_top.sdc$$|source $(FLAT_FAILS)/ksd_top.sdc|' $(FLAT_SDC_FUNC) > $(FLAT_FAILS)/ksd_top_func.sdc
	grep -q "source $(FLAT_FAILS)/ksd_top.sdc" $(FLAT_FAILS)/ksd_top_func.sdc
	! $(FLAT_RUN) --out $(FLAT_FAILS)/period --sessions func:SS --sdc-func $(FLAT_FAILS)/ksd_top_func.sdc \
		--top-netlist $(FLAT_TOP_NETLIST) --top-spef $(FLAT_TOP_SPEF) > $(FLAT_FAILS)/period.log
	grep -q "^flat func SS: FAIL.*negative setup slack" $(FLAT_FAILS)/period.log
	! $(FLAT_RUN) --out $(FLAT_FAILS)/path --sessions func:SS --top-netlist $(FLAT_TOP_NETLIST) --top-spef $(FLAT_TOP_SPEF) \
		--slice-paths "$(foreach slice,0 1 2 3 4 5 6 8,gen_slice[$(slice)].u_slice)" > $(FLAT_FAILS)/path.log
	grep -q "^flat func SS: FAIL.*SPEF path gen_slice\[8\].u_slice matches no slice instance" $(FLAT_FAILS)/path.log
	! $(FLAT_RUN) --out $(FLAT_FAILS)/file --sessions func:SS --top-netlist $(FLAT_TOP_NETLIST) --top-spef $(FLAT_TOP_SPEF) \
		--slice-spef $(FLAT_FAILS)/absent.spef > $(FLAT_FAILS)/file.log
	grep -q "^flat func SS: FAIL.*missing file $(FLAT_FAILS)/absent.spef" $(FLAT_FAILS)/file.log
	@echo "check-flat-fails: PASS, the check failed on each spoiled input"
