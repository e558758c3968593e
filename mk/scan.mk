# scan shift simulation of the final netlists of both levels

SCAN_DIR := $(FLOW_BUILD)/scan
SCAN_SLICE_NETLIST ?= $(FLOW_BUILD)/arn_slice/6_final.v
SCAN_TOP_NETLIST ?= $(FLOW_BUILD)/leoben_arn/6_final.v
SCAN_SLICE_CHAINS ?= $(FLOW_BUILD)/arn_slice/scan_chains.txt
SCAN_TOP_CHAINS ?= $(FLOW_BUILD)/leoben_arn/scan_chains.txt
SCAN_SHIFT := python3 scripts/scan_shift.py --liberty $(FLOW_LIB_DIR) --enable scan_en

.PHONY: scan-shift scan-shift-slice scan-shift-top scan-shift-bad

scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice: $(FLOW_LIB_DIR)/libs.done
	$(SCAN_SHIFT) --top arn_slice --netlist $(SCAN_SLICE_NETLIST) --chains $(SCAN_SLICE_CHAINS) \
	  --sdc constraints/arn_slice.shift.sdc --work $(SCAN_DIR)/shift_slice

# the slice module of the slice netlist stands in for the four black boxes of the top
scan-shift-top: $(FLOW_LIB_DIR)/libs.done
	$(SCAN_SHIFT) --top leoben_arn --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_SLICE_NETLIST) \
	  --chains $(SCAN_TOP_CHAINS) --sdc constraints/leoben_arn.shift.sdc --work $(SCAN_DIR)/shift_top

# a netlist with one skipped flop and one inverted output; the simulation must fail on exactly those
# two chains and pass the other two
scan-shift-bad: $(FLOW_LIB_DIR)/libs.done
	@mkdir -p $(SCAN_DIR)
	$(SCAN_SHIFT) --top broken_chains --netlist tests/cases/scan/broken_chains.v \
	  --chains tests/cases/scan/broken_chains.txt --sdc constraints/arn_slice.shift.sdc \
	  --work $(SCAN_DIR)/shift_bad > $(SCAN_DIR)/shift_bad.log; \
	status=$$?; \
	cat $(SCAN_DIR)/shift_bad.log; \
	if [ $$status -eq 0 ]; then echo "scan shift passed the broken chains"; exit 1; fi; \
	grep -E ' (pass|FAIL)$$' $(SCAN_DIR)/shift_bad.log | diff - tests/cases/scan/broken_chains.expected
