# Bank schedule check: the testbench's runs with the bank window monitor bound in, on the RTL

WINDOW_BUILD = build/checks/window
WINDOW_CPUS ?= $(SIM_CPUS)

.PHONY: check-window check-window-fails

check-window:
	python3 -B checks/bank_window/window_check.py --build $(WINDOW_BUILD)/rtl --cpus $(WINDOW_CPUS)

# The check must fail on a copy of the RTL in which bank pair 3 also reads one or two pairs beyond the
# window (bit 1 of its offset from the stream pointer held at 0), which no digit beat shows
WINDOW_SPOILED = $(WINDOW_BUILD)/spoiled
check-window-fails:
	rm -rf $(WINDOW_SPOILED)
	mkdir -p $(WINDOW_SPOILED)
	cp -r rtl $(WINDOW_SPOILED)/rtl
	sed -i "s/assign offset = stored_slot - slot;/assign offset = (stored_slot - slot) \& {b != 3, 1'b1};/" \
		$(WINDOW_SPOILED)/rtl/ksd_bank_scheduler.sv
	grep -q "{b != 3, 1'b1}" $(WINDOW_SPOILED)/rtl/ksd_bank_scheduler.sv
	! python3 -B checks/bank_window/window_check.py --rtl $(WINDOW_SPOILED)/rtl --build $(WINDOW_SPOILED)/build \
		--cpus $(WINDOW_CPUS) > $(WINDOW_SPOILED)/check.log
	cat $(WINDOW_SPOILED)/check.log
	grep -q "^window: FAIL test=workload: BENCH FAIL bank window: slice .*: banks .* read, the window at" \
		$(WINDOW_SPOILED)/check.log
	@echo "window fails: PASS the check failed on the RTL whose bank pair 3 reads outside the window"
