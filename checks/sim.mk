# Scan shift and four-state reset simulations of the slice and the top netlists

SCAN_SLICE_NETLIST ?= build/ksd_slice/6_final.v
SCAN_TOP_NETLIST ?= build/ksd_top/6_final.v
RESET_SLICE_NETLIST ?= $(SCAN_SLICE_NETLIST)
RESET_TOP_NETLIST ?= $(SCAN_TOP_NETLIST)
SCAN_BUILD = build/checks/scan
RESET_BUILD = build/checks/reset
SIM_CPUS ?= 8-11

# Until the top is routed, its netlist comes from the placed database:
# make check-scan check-reset SCAN_TOP_NETLIST=build/checks/scan/ksd_top_4_place.v
SCAN_TOP_PLACED = $(SCAN_BUILD)/ksd_top_4_place.v

.PHONY: check-scan check-scan-fails check-reset check-reset-fails scan-top-placed-netlist

# The placed database is only read: the check never runs the flow, so it is not a prerequisite here
SCAN_PLACED_DB = build/ksd_top/4_place.odb
scan-top-placed-netlist:
	@mkdir -p $(SCAN_BUILD)
	@test -f $(SCAN_PLACED_DB) || { echo "scan: FAIL $(SCAN_PLACED_DB) is missing"; exit 1; }
	@test $(SCAN_TOP_PLACED) -nt $(SCAN_PLACED_DB) || KSD_NETLIST_DB=$(SCAN_PLACED_DB) KSD_NETLIST=$(SCAN_TOP_PLACED) \
		taskset -c $(SIM_CPUS) openroad -no_init -no_splash -threads 1 -exit checks/scan_shift/write_netlist.tcl \
		> $(SCAN_BUILD)/write_netlist.log

check-scan: $(if $(filter $(SCAN_TOP_PLACED),$(SCAN_TOP_NETLIST)),scan-top-placed-netlist)
	python3 -B checks/scan_shift/scan_check.py --build $(SCAN_BUILD) --cpus $(SIM_CPUS) \
		--slice $(SCAN_SLICE_NETLIST) --top $(SCAN_TOP_NETLIST)

check-reset: $(if $(filter $(SCAN_TOP_PLACED),$(RESET_TOP_NETLIST)),scan-top-placed-netlist)
	python3 -B checks/reset_sim/reset_check.py --build $(RESET_BUILD) --cpus $(SIM_CPUS) \
		--slice $(RESET_SLICE_NETLIST) --top $(RESET_TOP_NETLIST)

# The scan check must fail on a slice with one flop of chain 1 fed from chain 2, in the trace and in the
# simulation alone (chains traced on the intact netlist), and on a slice with one clock gate's test enable
# tied low, which the simulation must show with every functional enable held low (DR-15).
SCAN_SPOILED = $(SCAN_BUILD)/spoiled
check-scan-fails:
	@mkdir -p $(SCAN_SPOILED)
	python3 -B checks/scan_shift/spoil.py --netlist $(SCAN_SLICE_NETLIST) --output $(SCAN_SPOILED)/joined.v
	! python3 -B checks/scan_shift/scan_check.py --build $(SCAN_SPOILED)/joined --cpus $(SIM_CPUS) --levels slice \
		--slice $(SCAN_SPOILED)/joined.v > $(SCAN_SPOILED)/joined.log
	cat $(SCAN_SPOILED)/joined.log
	grep -q "^scan: FAIL slice: trace: chain 1: .* breaks after" $(SCAN_SPOILED)/joined.log
	! python3 -B checks/scan_shift/scan_check.py --build $(SCAN_SPOILED)/joined_shift --cpus $(SIM_CPUS) --levels slice \
		--slice $(SCAN_SPOILED)/joined.v --reference $(SCAN_SLICE_NETLIST) > $(SCAN_SPOILED)/joined_shift.log
	cat $(SCAN_SPOILED)/joined_shift.log
	grep -q "^scan: FAIL slice: shift simulation: chain 1 " $(SCAN_SPOILED)/joined_shift.log
	python3 -B checks/scan_shift/spoil.py --mode gate --netlist $(SCAN_SLICE_NETLIST) --output $(SCAN_SPOILED)/gate.v
	! python3 -B checks/scan_shift/scan_check.py --build $(SCAN_SPOILED)/gate_shift --cpus $(SIM_CPUS) --levels slice \
		--slice $(SCAN_SPOILED)/gate.v --reference $(SCAN_SLICE_NETLIST) > $(SCAN_SPOILED)/gate_shift.log
	cat $(SCAN_SPOILED)/gate_shift.log
	grep -q "^scan: FAIL slice: shift simulation: chain " $(SCAN_SPOILED)/gate_shift.log
	@echo "scan fails: PASS the check failed on a joined chain (trace and simulation) and on a gate off scan_en"

# The reset check must fail on a slice whose digit_n_valid register never leaves X
RESET_SPOILED = $(RESET_BUILD)/spoiled
check-reset-fails:
	@mkdir -p $(RESET_SPOILED)
	python3 -B checks/reset_sim/spoil.py --netlist $(RESET_SLICE_NETLIST) --port digit_n_valid \
		--output $(RESET_SPOILED)/ksd_slice.v
	! python3 -B checks/reset_sim/reset_check.py --build $(RESET_SPOILED) --cpus $(SIM_CPUS) --levels slice \
		--slice $(RESET_SPOILED)/ksd_slice.v > $(RESET_SPOILED)/check.log
	cat $(RESET_SPOILED)/check.log
	grep -q "^reset: FAIL slice: digit_n_valid.* unknown after release" $(RESET_SPOILED)/check.log
	@echo "reset fails: PASS the check failed on the slice with an unreset digit_n_valid register"
