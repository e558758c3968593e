# the project's own target checks: Vt mix, slice utilization, channels between slices, latencies, reset

CHECKS_DIR := build/checks
CHECKS_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
CHECKS_CELL_LEFS := $(foreach vt,L R SL,$(CHECKS_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECKS_MACRO_LEFS := $(CHECKS_LEF_DIR)/fakeram_256x128.lef $(CHECKS_LEF_DIR)/fakeregfile_128x64.lef
CHECKS_CASES := tests/cases/checks

# routed databases of both levels and the slice abstract that the top was built with
CHECKS_SLICE_DEF ?= build/arn_slice/6_final.def
CHECKS_SLICE_NETLIST ?= build/arn_slice/6_final.v
CHECKS_TOP_DEF ?= build/leoben_arn/6_final.def
CHECKS_TOP_NETLIST ?= build/leoben_arn/6_final.v
CHECKS_SLICE_LEF ?= build/arn_slice/views/arn_slice.lef
CHECKS_WORKLOAD_LOG ?= $(CHECKS_DIR)/workload.log

CHECKS_VT_MIX = python3 scripts/check_vt_mix.py $(CHECKS_TOP_NETLIST) --slice $(CHECKS_SLICE_NETLIST)
CHECKS_UTILIZATION = python3 scripts/check_utilization.py --def $(CHECKS_SLICE_DEF) \
  --lef $(CHECKS_CELL_LEFS) $(CHECKS_MACRO_LEFS)
CHECKS_CHANNELS = python3 scripts/check_channels.py --def $(CHECKS_TOP_DEF) --lef $(CHECKS_SLICE_LEF)
CHECKS_LATENCY = python3 scripts/check_latency.py $(CHECKS_WORKLOAD_LOG)
CHECKS_RESET = python3 scripts/reset_sim.py --out $(CHECKS_DIR)/reset

.PHONY: checks checks-bad check-vt-mix check-utilization check-channels check-latency check-reset

# every check runs, and any failure fails the target
checks: $(CHECKS_WORKLOAD_LOG)
	@status=0; \
	for check in "$(CHECKS_VT_MIX)" "$(CHECKS_UTILIZATION)" "$(CHECKS_CHANNELS)" "$(CHECKS_LATENCY)" "$(CHECKS_RESET)"; do \
	  echo "$$check"; \
	  $$check || status=1; \
	done; \
	exit $$status

check-vt-mix:
	$(CHECKS_VT_MIX)

check-utilization:
	$(CHECKS_UTILIZATION)

check-channels:
	$(CHECKS_CHANNELS)

check-latency: $(CHECKS_WORKLOAD_LOG)
	$(CHECKS_LATENCY)

check-reset:
	$(CHECKS_RESET)

# the workload run of the testbench; a failed run still leaves its log for the check to reject
$(CHECKS_DIR)/workload.log: $(BENCH_BIN) $(BENCH_CASES)
	@mkdir -p $(CHECKS_DIR)
	-$(BENCH_BIN) +test=workload +period_ns=$(BENCH_PERIOD_NS) > $@ 2>&1

# Each script must fail on its own bad inputs: exit status 1 for a missed target, 2 for an input it
# cannot read or parse.
checks-bad:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	expect() { \
	  want=$$1; shift; \
	  "$$@" > $(CHECKS_DIR)/bad.log 2>&1; got=$$?; \
	  if [ $$got -eq $$want ]; then echo "fails as expected: $$*"; else echo "WRONG exit $$got, expected $$want: $$*"; status=1; fi; \
	  tail -n 1 $(CHECKS_DIR)/bad.log; \
	}; \
	expect 1 python3 scripts/check_vt_mix.py $(CHECKS_CASES)/vt_mix_slvt.v; \
	expect 2 python3 scripts/check_vt_mix.py $(CHECKS_CASES)/vt_mix_behavioural.v; \
	expect 1 python3 scripts/check_utilization.py --def $(CHECKS_CASES)/utilization_sparse.def \
	  --lef $(CHECKS_CELL_LEFS) $(CHECKS_MACRO_LEFS); \
	expect 2 python3 scripts/check_utilization.py --def $(CHECKS_CASES)/utilization_unknown_master.def \
	  --lef $(CHECKS_CELL_LEFS) $(CHECKS_MACRO_LEFS); \
	expect 1 python3 scripts/check_channels.py --def $(CHECKS_CASES)/channels_wide.def \
	  --lef $(CHECKS_CASES)/slice_abstract.lef; \
	expect 2 python3 scripts/check_channels.py --def $(CHECKS_CASES)/channels_missing_slice.def \
	  --lef $(CHECKS_CASES)/slice_abstract.lef; \
	expect 1 python3 scripts/check_latency.py $(CHECKS_CASES)/latency_slow.log; \
	expect 2 python3 scripts/check_latency.py $(CHECKS_CASES)/latency_unfinished.log; \
	expect 1 python3 scripts/reset_sim.py --out $(CHECKS_DIR)/reset_bad \
	  --replace $(CHECKS_CASES)/reset_never_applied/arn_reset_pipe.sv; \
	expect 2 python3 scripts/reset_sim.py --out $(CHECKS_DIR)/reset_bad \
	  --replace $(CHECKS_CASES)/reset_never_applied/arn_reset_pipes.sv; \
	exit $$status
