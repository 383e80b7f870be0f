# Registers that take an asynchronously asserted reset as data, in the top's netlists. The slice gets its
# reset from registers of the top, so only the top has such a reset.

CAPTURE_BUILD ?= build/checks/capture
CAPTURE_NETLISTS ?= $(TOP_BUILD)/6_final.v $(REVB_TOP_BUILD)/6_final.v
CAPTURE_SYNCHRONIZERS ?= $(TOP_BUILD)/synchronizers.txt
reset_capture = python3 -B checks/reset_capture/reset_capture.py --netlist $(1) --synchronizers $(CAPTURE_SYNCHRONIZERS) \
	--reset rst_n --reset axi_rst_n --case test_mode=0 --case scan_en=0 --blackbox ksd_slice:rtl/ksd_slice.sv

.PHONY: check-reset-capture check-reset-capture-fails

check-reset-capture:
	status=0; \
	for netlist in $(CAPTURE_NETLISTS); do $(call reset_capture,$$netlist) || status=1; done; \
	exit $$status

# The check must fail on a netlist whose read data register loads only while rst_n is high
check-reset-capture-fails:
	@mkdir -p $(CAPTURE_BUILD)
	python3 -B checks/reset_capture/spoil.py --netlist $(firstword $(CAPTURE_NETLISTS)) --output $(CAPTURE_BUILD)/spoiled.v
	! $(call reset_capture,$(CAPTURE_BUILD)/spoiled.v) > $(CAPTURE_BUILD)/spoiled.log
	cat $(CAPTURE_BUILD)/spoiled.log
	grep -q "^reset capture:   rst_n: u_register_file.read_value_q (32 bits)" $(CAPTURE_BUILD)/spoiled.log
	@echo "reset capture fails: PASS the check failed on a read data register enabled by rst_n"
