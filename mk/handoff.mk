# hand-off of the signed-off levels to the chip integrator

HANDOFF_DIR = $(FLOW_BUILD)/handoff
HANDOFF_TEST_DIR = $(FLOW_BUILD)/handoff_test
HANDOFF_SIGNOFF := build/signoff
HANDOFF_CASES := tests/cases/handoff
HANDOFF_CORNERS := SS TT FF

# instances in the assembled GDS: four slices and four egress memories at the top, four row-buffer
# memories and the gamma store in each slice
HANDOFF_COUNTS := leoben_arn/arn_slice=4 leoben_arn/fakeram_256x128=4 arn_slice/fakeram_256x128=4 \
  arn_slice/fakeregfile_128x64=1 fakeram_256x128=20 fakeregfile_128x64=4 fakeram_256x128+fakeregfile_128x64=24
# the kit has no layout for its memories
HANDOFF_EMPTY := fakeram_256x128 fakeregfile_128x64
handoff_check = $(FLOW_PYTHON) scripts/check_assembly.py $(1) --top leoben_arn --count $(HANDOFF_COUNTS) \
  --empty $(HANDOFF_EMPTY)

# a level's netlist from its signoff run, else from the flow
handoff_signed = $(wildcard $(HANDOFF_SIGNOFF)/$(1)/layout/final.v)
handoff_netlist = $(or $(call handoff_signed,$(1)),$(FLOW_BUILD)/$(1)/6_final.v)
handoff_netlist_maker = $(or $(call handoff_signed,$(1)),$(FLOW_BUILD)/$(1)/6_final.odb)

# $(1) file in the hand-off, $(2) its source, $(3) the target that makes the source, when the build
# does, $(4) the database that a signoff output was taken from; a copy is rewritten only when its
# content changes, so that what depends on it is not made again
define handoff_copy
HANDOFF_FILES += $(1)
handoff_source_$(1) := $(2)
$(HANDOFF_DIR)/$(1): $(3) $(4) FORCE
	@test -f $(2) || { echo "handoff: $(2) is missing"; rm -f $$@ $(HANDOFF_DIR)/MANIFEST.txt; exit 1; }
	$(if $(strip $(4)),@test $(2) -nt $(4) || \
	  { echo "handoff: $(2) is older than $(strip $(4))"; rm -f $$@ $(HANDOFF_DIR)/MANIFEST.txt; exit 1; })
	@mkdir -p $$(@D)
	@cmp -s $(2) $$@ || { rm -f $(HANDOFF_DIR)/MANIFEST.txt; echo "cp $(2) $$@"; cp $(2) $$@; }
endef

# slice abstract, timing models, frozen constraints and budget
$(foreach view,$(arn_slice_VIEWS),$(eval $(call handoff_copy,arn_slice/$(notdir $(view)),$(view),$(view))))
$(foreach mode,func shift,$(eval $(call handoff_copy,arn_slice/arn_slice.$(mode).sdc,constraints/arn_slice.$(mode).sdc)))
$(eval $(call handoff_copy,arn_slice/budget.rst,doc/budget.rst))

# the top's stream-out merges the slice's GDS into the arn_slice cell, so its GDS is the assembly
$(eval $(call handoff_copy,leoben_arn/leoben_arn.gds,$(leoben_arn_DIR)/6_final.gds,$(leoben_arn_DIR)/6_final.gds))

# The top's own layout, streamed from the same database with the slices left as empty cells of the
# abstract's name, for an integrator who places the slice layout from its own GDS.
HANDOFF_FILES += leoben_arn/leoben_arn_top.gds
handoff_source_leoben_arn/leoben_arn_top.gds := $(leoben_arn_DIR)/6_final.def without the slice GDS
$(HANDOFF_DIR)/leoben_arn/leoben_arn_top.gds: $(leoben_arn_DIR)/6_final.gds
	@mkdir -p $(@D)
	@rm -f $(HANDOFF_DIR)/MANIFEST.txt
	GDS_ALLOW_EMPTY='fake.*|arn_slice' klayout -zz -rd design_name=leoben_arn -rd in_def=$(leoben_arn_DIR)/6_final.def \
	  -rd in_files="$(FLOW_CELL_GDS)" -rd seal_file="" -rd out_file=$(@:.gds=.new.gds) \
	  -rd tech_file=$(leoben_arn_DIR)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	  > $(HANDOFF_DIR)/leoben_arn/leoben_arn_top.log 2>&1 || (tail -20 $(HANDOFF_DIR)/leoben_arn/leoben_arn_top.log; exit 1)
	@mv $(@:.gds=.new.gds) $@

# Netlists, parasitics and constraints of both levels. Signoff writes its outputs after the layout's
# final stage, so one older than that stage's database belongs to an earlier layout.
$(foreach level,arn_slice leoben_arn,\
  $(eval $(call handoff_copy,$(level)/$(level).v,$(call handoff_netlist,$(level)),$(call handoff_netlist_maker,$(level)),\
    $(if $(call handoff_signed,$(level)),$(FLOW_BUILD)/$(level)/6_final.odb)))\
  $(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_copy,$(level)/$(level)_$(corner).spef,$(HANDOFF_SIGNOFF)/$(level)/parasitics/$(corner).spef,,\
      $(FLOW_BUILD)/$(level)/6_final.odb))))
$(foreach mode,func shift,$(eval $(call handoff_copy,leoben_arn/leoben_arn.$(mode).sdc,constraints/leoben_arn.$(mode).sdc)))

# scan chains of both levels in shift order, as the stitch stage wrote them
$(foreach level,arn_slice leoben_arn,\
  $(eval $(call handoff_copy,$(level)/scan_chains.txt,$(FLOW_BUILD)/$(level)/scan_chains.txt,$(FLOW_BUILD)/$(level)/scan_chains.txt)))

# read-back of the assembled GDS
HANDOFF_FILES += leoben_arn/assembly.txt
handoff_source_leoben_arn/assembly.txt := scripts/check_assembly.py on leoben_arn/leoben_arn.gds
$(HANDOFF_DIR)/leoben_arn/assembly.txt: $(HANDOFF_DIR)/leoben_arn/leoben_arn.gds scripts/check_assembly.py mk/handoff.mk
	@rm -f $(HANDOFF_DIR)/MANIFEST.txt
	$(call handoff_check,$< --report $@) || { rm -f $@; exit 1; }

# Flat timing runs again only when one of its inputs changes, since a run takes minutes. A run that
# misses timing is handed off with its verdict; one that could not read its inputs, stopped or left
# no report fails the hand-off.
HANDOFF_FLAT_INPUTS = $(FLAT_SCRIPT) $(FLAT_SLICE_NETLIST) $(FLAT_TOP_NETLIST) $(FLAT_MACRO_LIBS) \
  $(foreach corner,$(FLAT_CORNERS),$(FLAT_SLICE_SPEF_$(corner)) $(FLAT_TOP_SPEF_$(corner))) \
  $(foreach mode,$(FLAT_MODES),constraints/leoben_arn.$(mode).sdc constraints/arn_slice.$(mode).sdc)
HANDOFF_FLAT := $(foreach run,$(FLAT_RUNS),flat/$(run).rpt flat/$(run).summary) flat/status.txt
HANDOFF_FILES += $(HANDOFF_FLAT)
$(foreach run,$(FLAT_RUNS),$(foreach kind,rpt summary,\
  $(eval handoff_source_flat/$(run).$(kind) := $(FLAT_DIR)/$(run).$(kind) (make flat-timing))))
handoff_source_flat/status.txt := exit status and verdict of each flat timing run

$(HANDOFF_DIR)/flat/inputs.hash: $(call handoff_netlist_maker,arn_slice) $(call handoff_netlist_maker,leoben_arn) FORCE
	$(FLOW_STAMP) $@ $(HANDOFF_FLAT_INPUTS) -- $(FLAT_RUNS)

$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FLAT)) &: $(HANDOFF_DIR)/flat/inputs.hash
	@rm -f $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FLAT)) $(HANDOFF_DIR)/MANIFEST.txt
	@touch $(HANDOFF_DIR)/flat/runs.started
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(addprefix flat-run-,$(FLAT_RUNS))
	@status=0; \
	out=$(HANDOFF_DIR)/flat; \
	{ echo "slice netlist $(FLAT_SLICE_NETLIST)"; echo "top netlist $(FLAT_TOP_NETLIST)"; \
	  $(foreach corner,$(FLAT_CORNERS),echo "$(corner) parasitics $(FLAT_SLICE_SPEF_$(corner)) $(FLAT_TOP_SPEF_$(corner))";) \
	} > $$out/status.new; \
	for run in $(FLAT_RUNS); do \
	  for kind in rpt summary; do \
	    if [ -s $(FLAT_DIR)/$$run.$$kind ] && [ $(FLAT_DIR)/$$run.$$kind -nt $$out/runs.started ]; then \
	      cp $(FLAT_DIR)/$$run.$$kind $$out/; \
	    else \
	      echo "handoff: flat timing $$run left no $$kind, see $(FLAT_DIR)/$$run.log"; status=1; \
	    fi; \
	  done; \
	  code=$$(cat $(FLAT_DIR)/$$run.status 2>/dev/null); \
	  verdict=$$(tail -n 1 $$out/$$run.summary 2>/dev/null); \
	  case "$$code:$$verdict" in \
	    "0:FLAT TIMING PASS"|"1:FLAT TIMING FAIL") ;; \
	    *) echo "handoff: flat timing $$run ended with exit '$$code' and '$$verdict'"; status=1 ;; \
	  esac; \
	  if grep -E '^FAIL +(inputs|run) ' $$out/$$run.summary 2>/dev/null; then \
	    echo "handoff: flat timing $$run could not run"; status=1; \
	  fi; \
	  printf '%-12s exit %-3s %s\n' $$run "$$code" "$$verdict" >> $$out/status.new; \
	done; \
	if [ $$status -ne 0 ]; then rm -f $$out/status.new; exit 1; fi; \
	mv $$out/status.new $$out/status.txt

# manifest of every file, with its size, hash and source
$(HANDOFF_DIR)/MANIFEST.txt: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES))
	@{ echo "hand-off of leoben_arn from commit $$(git describe --always --dirty)"; \
	  printf '%-34s %12s  %-64s  %s\n' file bytes sha256 source; \
	  $(foreach file,$(HANDOFF_FILES),printf '%-34s %12s  %-64s  %s\n' $(file) \
	    $$(stat -c %s $(HANDOFF_DIR)/$(file)) $$(sha256sum < $(HANDOFF_DIR)/$(file) | cut -d ' ' -f 1) \
	    '$(handoff_source_$(file))';) \
	} > $@.new
	@mv $@.new $@
	@echo "$@: $(words $(HANDOFF_FILES)) files"

# the signoff outputs are checked first, since the rest may take the flow through its stages
HANDOFF_SIGNED := $(foreach level,arn_slice leoben_arn,\
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SIGNOFF)/$(level)/parasitics/$(corner).spef))
.PHONY: handoff handoff-inputs handoff-check handoff-check-bad
handoff-inputs:
	@missing=0; \
	for file in $(HANDOFF_SIGNED); do \
	  [ -f $$file ] || { echo "handoff: $$file is missing"; missing=1; }; \
	done; \
	[ $$missing -eq 0 ] || { echo "handoff: the signoff runs of both levels come first (make signoff)"; \
	  rm -f $(HANDOFF_DIR)/MANIFEST.txt; exit 1; }

handoff: handoff-inputs $(HANDOFF_DIR)/MANIFEST.txt
	@tail -n 1 $(HANDOFF_DIR)/leoben_arn/assembly.txt
	@sed -n '/^[a-z]*_[a-z]* *exit/p' $(HANDOFF_DIR)/flat/status.txt

handoff-check: $(HANDOFF_DIR)/leoben_arn/assembly.txt

# The read-back must pass a whole assembly, fail each faulty one on exactly its own misses, and fail
# a file it cannot read.
HANDOFF_BAD := three_slices empty_cell hollow_slice
handoff-check-bad:
	@mkdir -p $(HANDOFF_TEST_DIR)
	@status=0; \
	for variant in good $(HANDOFF_BAD); do \
	  $(FLOW_PYTHON) $(HANDOFF_CASES)/make_gds.py --variant $$variant --out $(HANDOFF_TEST_DIR)/$$variant.gds || exit 1; \
	done; \
	printf 'not a GDS\n' > $(HANDOFF_TEST_DIR)/unreadable.gds; \
	rm -f $(HANDOFF_TEST_DIR)/missing.gds; \
	check() { $(call handoff_check,$(HANDOFF_TEST_DIR)/$$1.gds) > $(HANDOFF_TEST_DIR)/$$1.txt 2>&1; }; \
	if check good; then \
	  echo "PASS  good: $$(tail -n 1 $(HANDOFF_TEST_DIR)/good.txt)"; \
	else \
	  echo "FAIL  good: the whole assembly failed"; cat $(HANDOFF_TEST_DIR)/good.txt; status=1; \
	fi; \
	for variant in $(HANDOFF_BAD); do \
	  check $$variant; got=$$?; \
	  grep '^FAIL' $(HANDOFF_TEST_DIR)/$$variant.txt > $(HANDOFF_TEST_DIR)/$$variant.misses; \
	  if [ $$got -ne 1 ]; then \
	    echo "FAIL  $$variant: exit $$got, expected 1"; tail -n 1 $(HANDOFF_TEST_DIR)/$$variant.txt; status=1; \
	  elif diff $(HANDOFF_CASES)/$$variant.expected $(HANDOFF_TEST_DIR)/$$variant.misses > /dev/null; then \
	    echo "PASS  $$variant: fails on exactly its expected misses"; \
	  else \
	    echo "FAIL  $$variant: other misses than expected"; \
	    diff $(HANDOFF_CASES)/$$variant.expected $(HANDOFF_TEST_DIR)/$$variant.misses; status=1; \
	  fi; \
	done; \
	for variant in unreadable missing; do \
	  check $$variant; got=$$?; \
	  if [ $$got -eq 2 ] && grep -q '^assembly: ERROR cannot read' $(HANDOFF_TEST_DIR)/$$variant.txt; then \
	    echo "PASS  $$variant: $$(tail -n 1 $(HANDOFF_TEST_DIR)/$$variant.txt)"; \
	  else \
	    echo "FAIL  $$variant: exit $$got, expected 2 for a file it cannot read"; tail -n 1 $(HANDOFF_TEST_DIR)/$$variant.txt; status=1; \
	  fi; \
	done; \
	exit $$status
