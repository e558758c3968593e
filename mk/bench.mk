# top-level testbench, one Verilator build and one run per entry of BENCH_RUNS

.PHONY: bench bench-build bench-cases

BENCH_DIR := build/bench
BENCH_TOP := leoben_arn_tb
BENCH_BIN := $(BENCH_DIR)/obj/$(BENCH_TOP)
BENCH_PERIOD_NS := 1
BENCH_RTL := rtl/arn_pkg.sv $(filter-out rtl/arn_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
  $(sort $(wildcard macros/*.sv)) $(sort $(wildcard tests/models/*.sv))
BENCH_SOURCES := $(sort $(wildcard tb/*.sv))
BENCH_RUNS := workload r1_back_to_back_replies r2_reply_order reply_errors r11_credit_gaps \
  r10_layer_change fp_special_values r8_core_reset r7_axi_reset early_peer rank_write_in_reset \
  burst_completed_rows
BENCH_CASES := $(foreach run,$(BENCH_RUNS),tests/cases/$(run)/segments.hex)
BENCH_GENERATOR := tests/cases/gen_cases.py model/arn_model.py model/arn_numerics.py rtl/arn_pkg.sv

bench-cases: $(BENCH_CASES)

$(BENCH_CASES) &: $(BENCH_GENERATOR)
	python3 tests/cases/gen_cases.py

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 \
	  --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/obj -o $(BENCH_TOP) \
	  $(BENCH_RTL) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(BENCH_DIR)/build.log; exit 1; }

# a run passes when its last line, less the simulator's own report, is BENCH PASS
bench: $(BENCH_BIN) $(BENCH_CASES)
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/$$run.log; \
	  start=$$(date +%s%N); \
	  $(BENCH_BIN) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
	    printf 'PASS %-26s %6d ms\n' $$run $$milliseconds; \
	    passed=$$((passed + 1)); \
	  else \
	    printf 'FAIL %-26s %6d ms  %s\n' $$run $$milliseconds \
	      "$$(grep -m 1 -e 'MISMATCH' -e 'CHECK FAILED' -e 'BENCH FAIL' -e '%Error' $$log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	grep -h '^FIGURE' $(BENCH_DIR)/workload.log || true; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
