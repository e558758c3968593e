# flat timing of the assembled design: both levels linked, the top's parasitics and the slice's for
# each instance, one sta run for each mode and corner

FLAT_DIR = $(FLOW_BUILD)/flat
FLAT_SCRIPT := scripts/flat_timing.tcl
FLAT_MODES := func shift
FLAT_CORNERS := slow fast

# a level's netlist and parasitics from its signoff run, else from the flow, whose one extraction
# serves both corners unless a corner has its own
flat_signed = $(wildcard build/signoff/$(1)/layout/final.v)
flat_netlist = $(if $(call flat_signed,$(1)),build/signoff/$(1)/layout/final.v,$(FLOW_BUILD)/$(1)/6_final.v)
flat_spef = $(strip $(if $(call flat_signed,$(1)),build/signoff/$(1)/parasitics/$(2).spef,\
  $(firstword $(wildcard $(FLOW_BUILD)/$(1)/6_final_$(3).spef) $(FLOW_BUILD)/$(1)/6_final.spef)))

FLAT_SLICE_NETLIST ?= $(call flat_netlist,arn_slice)
FLAT_TOP_NETLIST ?= $(call flat_netlist,leoben_arn)
FLAT_SLICE_SPEF_slow ?= $(call flat_spef,arn_slice,SS,slow)
FLAT_SLICE_SPEF_fast ?= $(call flat_spef,arn_slice,FF,fast)
FLAT_TOP_SPEF_slow ?= $(call flat_spef,leoben_arn,SS,slow)
FLAT_TOP_SPEF_fast ?= $(call flat_spef,leoben_arn,FF,fast)
FLAT_LIB_DIR ?= build/flow/liberty
FLAT_MACRO_LIBS ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

# $(1) output folder, $(2) mode, $(3) corner
flat_env = FLAT_OUT=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_NO_SPEF=0 FLAT_LIB_DIR=$(FLAT_LIB_DIR) \
  FLAT_MACRO_LIBS="$(FLAT_MACRO_LIBS)" FLAT_SDC=constraints/leoben_arn.$(2).sdc \
  FLAT_SLICE_SDC=constraints/arn_slice.$(2).sdc

FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

.PHONY: flat-timing flat-timing-bad $(addprefix flat-run-,$(FLAT_RUNS))

# each run records its exit status, so that make -j runs them side by side and every one is reported
$(addprefix flat-run-,$(FLAT_RUNS)): flat-run-%: flow-libs
	@mkdir -p $(FLAT_DIR)
	@run=$*; rm -f $(FLAT_DIR)/$$run.summary $(FLAT_DIR)/$$run.status; \
	$(call flat_env,$(FLAT_DIR),$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*))) \
	  FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	  FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF_$(lastword $(subst _, ,$*))) \
	  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(lastword $(subst _, ,$*))) \
	  sta -no_init -exit $(FLAT_SCRIPT) > $(FLAT_DIR)/$$run.log 2>&1; \
	echo $$? > $(FLAT_DIR)/$$run.status

flat-timing: $(addprefix flat-run-,$(FLAT_RUNS))
	@status=0; \
	for run in $(FLAT_RUNS); do \
	  if [ -s $(FLAT_DIR)/$$run.summary ]; then cat $(FLAT_DIR)/$$run.summary; \
	  else echo "flat timing $$run: no summary, see $(FLAT_DIR)/$$run.log"; tail -n 5 $(FLAT_DIR)/$$run.log; fi; \
	  [ "$$(cat $(FLAT_DIR)/$$run.status 2>/dev/null)" = 0 ] || status=1; \
	  echo; \
	done; \
	exit $$status

# the two-slice case, whose far slice gets its input late through a long wire, must fail on that
# budget alone, a missing SPEF must fail the inputs, and a scan input made late by delay cells must
# fail the scan budget alone
FLAT_BAD := tests/cases/flat
FLAT_BAD_SCAN := tests/cases/flat_scan
FLAT_BAD_DIR = $(FLAT_DIR)/bad
# $(1) output folder, $(2) case folder, $(3) top parasitics
flat_bad_env = $(call flat_env,$(1),func,slow) FLAT_SDC=$(FLAT_BAD)/leoben_arn.func.sdc \
  FLAT_SLICE_NETLIST=$(2)/slice.v FLAT_TOP_NETLIST=$(2)/top.v \
  FLAT_SLICE_SPEF=$(2)/slice.spef FLAT_TOP_SPEF=$(3)

flat-timing-bad: flow-libs
	@mkdir -p $(FLAT_BAD_DIR)/budget $(FLAT_BAD_DIR)/missing $(FLAT_BAD_DIR)/scan
	@status=0; \
	if $(call flat_bad_env,$(FLAT_BAD_DIR)/budget,$(FLAT_BAD),$(FLAT_BAD)/top.spef) sta -no_init -exit $(FLAT_SCRIPT) \
	    > $(FLAT_BAD_DIR)/budget/func_slow.log 2>&1; then \
	  echo "FAIL  late slice input: the script passed"; status=1; \
	elif [ "$$(grep -c '^FAIL' $(FLAT_BAD_DIR)/budget/func_slow.summary)" = 1 ] && \
	    grep -q '^FAIL  budget u_slice0 input late ' $(FLAT_BAD_DIR)/budget/func_slow.summary; then \
	  echo "PASS  late slice input: $$(grep '^FAIL' $(FLAT_BAD_DIR)/budget/func_slow.summary)"; \
	else \
	  echo "FAIL  late slice input: the script failed otherwise"; grep '^FAIL' $(FLAT_BAD_DIR)/budget/func_slow.summary; status=1; \
	fi; \
	if $(call flat_bad_env,$(FLAT_BAD_DIR)/missing,$(FLAT_BAD),$(FLAT_BAD)/none.spef) sta -no_init -exit $(FLAT_SCRIPT) \
	    > $(FLAT_BAD_DIR)/missing/func_slow.log 2>&1; then \
	  echo "FAIL  missing SPEF: the script passed"; status=1; \
	elif grep -q '^FAIL  inputs .*none.spef' $(FLAT_BAD_DIR)/missing/func_slow.summary; then \
	  echo "PASS  missing SPEF: $$(grep '^FAIL' $(FLAT_BAD_DIR)/missing/func_slow.summary)"; \
	else \
	  echo "FAIL  missing SPEF: the script failed otherwise"; status=1; \
	fi; \
	scan_budget=$$(sed -n 's/^set scan_input_max //p' constraints/arn_slice.func.sdc); \
	if $(call flat_bad_env,$(FLAT_BAD_DIR)/scan,$(FLAT_BAD_SCAN),$(FLAT_BAD_SCAN)/top.spef) sta -no_init -exit $(FLAT_SCRIPT) \
	    > $(FLAT_BAD_DIR)/scan/func_slow.log 2>&1; then \
	  echo "FAIL  late scan input: the script passed"; status=1; \
	elif [ "$$(grep -c '^FAIL' $(FLAT_BAD_DIR)/scan/func_slow.summary)" = 1 ] && \
	    grep -q "^FAIL  budget u_slice0 input late .* <= $$scan_budget  worst at u_slice0/scan_in," \
	      $(FLAT_BAD_DIR)/scan/func_slow.summary; then \
	  echo "PASS  late scan input: $$(grep '^FAIL' $(FLAT_BAD_DIR)/scan/func_slow.summary)"; \
	else \
	  echo "FAIL  late scan input: the script failed otherwise"; grep '^FAIL' $(FLAT_BAD_DIR)/scan/func_slow.summary; status=1; \
	fi; \
	exit $$status
