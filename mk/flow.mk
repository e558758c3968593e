# physical flow of the slice and the top: synthesis, floorplan, scan, power grid, placement, views

FLOW_BUILD ?= build
FLOW_LIB_DIR := build/flow/liberty
FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7
FLOW_STAMP := python3 flow/stamp.py
FLOW_OPENROAD := openroad -no_init -threads 4 -exit
FLOW_COMMON := flow/open.tcl

# levels
arn_slice_FLOORPLAN := flow/floorplan_slice.tcl
arn_slice_PDN := flow/pdn_slice.tcl
arn_slice_CTS := flow/cts.tcl
arn_slice_GLOBAL := flow/global_place.tcl
arn_slice_DENSITY := 0.45
arn_slice_STITCH_INPUTS :=
arn_slice_CTS_ENV :=
arn_slice_CTS_WORDS :=
arn_slice_BLACKBOX :=
arn_slice_KEEP_COST := 2000
arn_slice_SEPARATE_REGISTERS :=
arn_slice_TOP_LAYER := M5
arn_slice_SLEW_MARGIN := 0
# early input delay of scan_en in shift, for the ECO stage's hold repair (constraints/arn_slice.shift.sdc)
arn_slice_SCAN_ENABLE_MIN := -10
# tracks held in reserve by the global route, for its first route and for the route after repair;
# the lower layers carry most pin access, so they keep more; with 0.45 on M2 the first route ended
# with 54 overflows, and the route after repair at the first route's figures with 30 in the passage
# above the west inner SRAM
arn_slice_GRT_FIRST := M2 0.35 M3 0.25 M4-M5 0.15
arn_slice_GRT_SECOND := M2 0.25 M3 0.25 M4-M5 0.10
arn_slice_MACRO_LEFS := $(FLOW_PLATFORM)/lef/fakeram_256x128.lef $(FLOW_PLATFORM)/lef/fakeregfile_128x64.lef
arn_slice_MACRO_LIBS_SLOW := $(FLOW_PLATFORM)/lib/NLDM/fakeram_256x128.lib $(FLOW_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib
arn_slice_MACRO_LIBS_FAST := $(arn_slice_MACRO_LIBS_SLOW)
arn_slice_MACRO_LIBS_TYPICAL := $(arn_slice_MACRO_LIBS_SLOW)
arn_slice_PLACE_LIBS_SLOW := $(arn_slice_MACRO_LIBS_SLOW)
arn_slice_PLACE_LIBS_FAST := $(arn_slice_MACRO_LIBS_FAST)
arn_slice_VIEWS := $(FLOW_BUILD)/arn_slice/views/arn_slice.lef $(FLOW_BUILD)/arn_slice/views/arn_slice_slow.lib \
  $(FLOW_BUILD)/arn_slice/views/arn_slice_typical.lib $(FLOW_BUILD)/arn_slice/views/arn_slice_fast.lib \
  $(FLOW_BUILD)/arn_slice/views/arn_slice_latency.txt

leoben_arn_FLOORPLAN := flow/floorplan_top.tcl
leoben_arn_PDN := flow/pdn_top.tcl
leoben_arn_CTS := flow/cts_top.tcl
# the top's flops are targeted at the slice flops' arrival: trunk plus the slice tree's mean insertion
# as the early views give it
leoben_arn_CTS_ENV = FLOW_SLICE_LATENCY_PS=$(file <$(FLOW_BUILD)/arn_slice/early/arn_slice_latency.txt)
leoben_arn_CTS_WORDS = $(file <$(FLOW_BUILD)/arn_slice/early/arn_slice_latency.txt)
# the top starts its global placement from the units placed by data flow
leoben_arn_GLOBAL := flow/global_place_top.tcl
# at 0.60 the units' clusters stood at 64% of their sites in 5 um bins after global placement, and
# the tree, hold and repair cells took such bins to 88 to 96% by the global route
leoben_arn_DENSITY := 0.45
# the top's chains pass through the slice chains, in the order that the slice stage wrote
leoben_arn_STITCH_INPUTS := $(FLOW_BUILD)/arn_slice/scan_chains.txt
leoben_arn_BLACKBOX := arn_slice
leoben_arn_KEEP_COST := 2000
# the spine's register sets towards the slices
leoben_arn_SEPARATE_REGISTERS := arn_top_spine
leoben_arn_TOP_LAYER := M7
# the ECO stage's repair reads new wires from the placement's estimate; one spine net so repaired
# was routed to 332 ps of slew, 4% over the 320 ps limit
leoben_arn_SLEW_MARGIN := 10
# early input delay of scan_en in shift, for the ECO stage's hold repair (constraints/leoben_arn.shift.sdc)
leoben_arn_SCAN_ENABLE_MIN := 0
# the spine has only M2, M4 and M6 east-west; at the slice's figures the first route left 450
# horizontal overflows there after three rounds, at these 4
leoben_arn_GRT_FIRST := M2 0.25 M3 0.15 M4-M7 0.03
leoben_arn_GRT_SECOND := $(leoben_arn_GRT_FIRST)
leoben_arn_MACRO_LEFS := $(FLOW_PLATFORM)/lef/fakeram_256x128.lef $(FLOW_BUILD)/arn_slice/early/arn_slice.lef
leoben_arn_MACRO_LIBS_SLOW := $(FLOW_PLATFORM)/lib/NLDM/fakeram_256x128.lib $(FLOW_BUILD)/arn_slice/views/arn_slice_slow.lib
leoben_arn_MACRO_LIBS_FAST := $(FLOW_PLATFORM)/lib/NLDM/fakeram_256x128.lib $(FLOW_BUILD)/arn_slice/views/arn_slice_fast.lib
leoben_arn_MACRO_LIBS_TYPICAL := $(FLOW_PLATFORM)/lib/NLDM/fakeram_256x128.lib $(FLOW_BUILD)/arn_slice/views/arn_slice_typical.lib
# the top is built up to detailed routing against the slice as its clock tree left it, and its routed
# database is mended against the routed slice; the abstract is the same for both, which the views
# target checks
leoben_arn_PLACE_LIBS_SLOW := $(FLOW_PLATFORM)/lib/NLDM/fakeram_256x128.lib $(FLOW_BUILD)/arn_slice/early/arn_slice_slow.lib
leoben_arn_PLACE_LIBS_FAST := $(FLOW_PLATFORM)/lib/NLDM/fakeram_256x128.lib $(FLOW_BUILD)/arn_slice/early/arn_slice_fast.lib

# detailed routing and the ECO stage repeat exactly only at one thread count, so it is pinned per level
arn_slice_ROUTE_THREADS := 8
leoben_arn_ROUTE_THREADS := 12
FLOW_PYTHON := $(or $(PYTHON_EXE),python3)
FLOW_CELL_LEFS := $(foreach vt,L R SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
FLOW_CELL_GDS := $(foreach vt,L R SL,$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
arn_slice_MACRO_GDS :=
leoben_arn_MACRO_GDS := $(FLOW_BUILD)/arn_slice/6_final.gds

# memories as black boxes in synthesis; the top reads both, since the RTL of the slice names both
FLOW_SYNTH_LIBS := $(FLOW_PLATFORM)/lib/NLDM/fakeram_256x128.lib $(FLOW_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib

.PHONY: FORCE flow-libs
FORCE:

# slow, typical and fast cell libraries, unpacked once for Yosys and ABC
flow-libs: $(FLOW_LIB_DIR)/libs.done
$(FLOW_LIB_DIR)/libs.done:
	mkdir -p $(FLOW_LIB_DIR)
	for file in $(wildcard $(foreach family,AO_ INVBUF_ OA_ SIMPLE_ SEQ_,$(foreach vt,L R SL,$(foreach corner,SS TT FF,\
	    $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_$(family)$(vt)VT_$(corner)_nldm_2*)))); do \
	  case $$file in *250407*) ;; *.gz) zcat $$file > $(FLOW_LIB_DIR)/$$(basename $$file .gz) ;; *) cp $$file $(FLOW_LIB_DIR)/ ;; esac; \
	done
	touch $@

# one level: $(1) module, $(2) short name for the targets
define flow_level
$(1)_DIR := $(FLOW_BUILD)/$(1)
$(1)_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_DESIGN=$(1) FLOW_OUT=$$($(1)_DIR) FLOW_LIB_DIR=$(FLOW_LIB_DIR) \
  FLOW_MACRO_LEFS="$$($(1)_MACRO_LEFS)" FLOW_MACRO_LIBS_SLOW="$$($(1)_MACRO_LIBS_SLOW)" \
  FLOW_MACRO_LIBS_FAST="$$($(1)_MACRO_LIBS_FAST)" FLOW_MACRO_LIBS_TYPICAL="$$($(1)_MACRO_LIBS_TYPICAL)" \
  FLOW_TOP_LAYER=$$($(1)_TOP_LAYER)
$(1)_SDC := constraints/$(1).func.sdc
$(1)_PLACE_ENV = FLOW_MACRO_LIBS_SLOW="$$($(1)_PLACE_LIBS_SLOW)" FLOW_MACRO_LIBS_FAST="$$($(1)_PLACE_LIBS_FAST)"
$(1)_RTL := $$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')

.PHONY: $(2)-synth $(2)-floorplan $(2)-pdn $(2)-global $(2)-place $(2)-cts $(2)-grt $(2)-route $(2)-eco $(2)-swap $(2)-final $(2)-gds
$(2)-synth: $$($(1)_DIR)/1_synth.odb
$(2)-floorplan: $$($(1)_DIR)/2_scan.odb
$(2)-pdn: $$($(1)_DIR)/3_pdn.odb
$(2)-global: $$($(1)_DIR)/4_1_global.odb
$(2)-place: $$($(1)_DIR)/4_place.odb
$(2)-cts: $$($(1)_DIR)/5_1_cts.odb
$(2)-grt: $$($(1)_DIR)/5_2_grt.odb
$(2)-route: $$($(1)_DIR)/5_3_route.odb
$(2)-eco: $$($(1)_DIR)/5_4_eco.odb
$(2)-swap: $$($(1)_DIR)/5_5_swap.odb
$(2)-final: $$($(1)_DIR)/6_final.odb
$(2)-gds: $$($(1)_DIR)/6_final.gds

$$($(1)_DIR)/synth.hash: $(FLOW_LIB_DIR)/libs.done FORCE
	$(FLOW_STAMP) $$@ flow/synth.tcl flow/abc_speed.script $$($(1)_RTL) $(FLOW_SYNTH_LIBS) \
	  -- $$($(1)_RTL) $$($(1)_BLACKBOX) $$($(1)_KEEP_COST) $$($(1)_SEPARATE_REGISTERS)
$$($(1)_DIR)/1_synth.v: $$($(1)_DIR)/synth.hash
	mkdir -p $$($(1)_DIR)/logs
	$$($(1)_ENV) FLOW_RTL="$$($(1)_RTL)" FLOW_BLACKBOX="$$($(1)_BLACKBOX)" FLOW_KEEP_COST=$$($(1)_KEEP_COST) \
	  FLOW_SEPARATE_REGISTERS="$$($(1)_SEPARATE_REGISTERS)" FLOW_MACRO_LIBS="$(FLOW_SYNTH_LIBS)" \
	  FLOW_PERIOD_PS=1000 yosys -q -l $$($(1)_DIR)/logs/1_synth.log -c flow/synth.tcl
	python3 flow/vt_mix.py $$@ | tee $$($(1)_DIR)/vt_mix.txt

$$($(1)_DIR)/1_link.hash: $$($(1)_DIR)/1_synth.v $$($(1)_MACRO_LEFS) FORCE
	$(FLOW_STAMP) $$@ flow/link.tcl $(FLOW_COMMON) $$($(1)_DIR)/1_synth.v $$($(1)_MACRO_LEFS)
$$($(1)_DIR)/1_synth.odb: $$($(1)_DIR)/1_link.hash
	$$($(1)_ENV) $$($(1)_PLACE_ENV) FLOW_CORNERS=slow FLOW_NETLIST=$$($(1)_DIR)/1_synth.v \
	  $(FLOW_OPENROAD) -log $$($(1)_DIR)/logs/1_link.log flow/link.tcl

$$($(1)_DIR)/2_floorplan.hash: $$($(1)_DIR)/1_synth.odb FORCE
	$(FLOW_STAMP) $$@ $$($(1)_FLOORPLAN) flow/query.tcl $(FLOW_COMMON) $$<
$$($(1)_DIR)/2_floorplan.odb: $$($(1)_DIR)/2_floorplan.hash
	$$($(1)_ENV) $$($(1)_PLACE_ENV) FLOW_CORNERS=slow FLOW_INPUT_DB=$$($(1)_DIR)/1_synth.odb \
	  $(FLOW_OPENROAD) -log $$($(1)_DIR)/logs/2_floorplan.log $$($(1)_FLOORPLAN)

$$($(1)_DIR)/2_scan.hash: $$($(1)_DIR)/2_floorplan.odb FORCE
	$(FLOW_STAMP) $$@ flow/scan_swap.tcl $(FLOW_COMMON) $$<
$$($(1)_DIR)/2_scan.odb: $$($(1)_DIR)/2_scan.hash
	$$($(1)_ENV) $$($(1)_PLACE_ENV) FLOW_CORNERS=slow FLOW_INPUT_DB=$$($(1)_DIR)/2_floorplan.odb \
	  $(FLOW_OPENROAD) -log $$($(1)_DIR)/logs/2_scan.log flow/scan_swap.tcl

$$($(1)_DIR)/3_pdn.hash: $$($(1)_DIR)/2_scan.odb FORCE
	$(FLOW_STAMP) $$@ $$($(1)_PDN) $(FLOW_COMMON) $$<
$$($(1)_DIR)/3_pdn.odb: $$($(1)_DIR)/3_pdn.hash
	$$($(1)_ENV) $$($(1)_PLACE_ENV) FLOW_CORNERS=slow FLOW_INPUT_DB=$$($(1)_DIR)/2_scan.odb \
	  $(FLOW_OPENROAD) -log $$($(1)_DIR)/logs/3_pdn.log $$($(1)_PDN)

$$($(1)_DIR)/4_1_global.hash: $$($(1)_DIR)/3_pdn.odb $$($(1)_PLACE_LIBS_SLOW) FORCE
	$(FLOW_STAMP) $$@ $$($(1)_GLOBAL) $(FLOW_COMMON) $$< $$($(1)_SDC) $$($(1)_PLACE_LIBS_SLOW) -- $$($(1)_DENSITY)
$$($(1)_DIR)/4_1_global.odb: $$($(1)_DIR)/4_1_global.hash
	$$($(1)_ENV) $$($(1)_PLACE_ENV) FLOW_DENSITY=$$($(1)_DENSITY) FLOW_CORNERS=slow FLOW_INPUT_DB=$$($(1)_DIR)/3_pdn.odb FLOW_SDC=$$($(1)_SDC) \
	  $(FLOW_OPENROAD) -log $$($(1)_DIR)/logs/4_1_global.log $$(firstword $$($(1)_GLOBAL))

$$($(1)_DIR)/4_2_stitch.hash: $$($(1)_DIR)/4_1_global.odb $$($(1)_STITCH_INPUTS) FORCE
	$(FLOW_STAMP) $$@ flow/scan_stitch.tcl $(FLOW_COMMON) $$< $$($(1)_STITCH_INPUTS)
$$($(1)_DIR)/4_2_stitch.odb $$($(1)_DIR)/scan_chains.txt &: $$($(1)_DIR)/4_2_stitch.hash
	$$($(1)_ENV) $$($(1)_PLACE_ENV) FLOW_CORNERS=slow FLOW_INPUT_DB=$$($(1)_DIR)/4_1_global.odb \
	  $(FLOW_OPENROAD) -log $$($(1)_DIR)/logs/4_2_stitch.log flow/scan_stitch.tcl

$$($(1)_DIR)/4_place.hash: $$($(1)_DIR)/4_2_stitch.odb $$($(1)_PLACE_LIBS_SLOW) $$($(1)_PLACE_LIBS_FAST) FORCE
	$(FLOW_STAMP) $$@ flow/place.tcl $(FLOW_COMMON) $$< $$($(1)_SDC) $$($(1)_PLACE_LIBS_SLOW) $$($(1)_PLACE_LIBS_FAST)
$$($(1)_DIR)/4_place.odb: $$($(1)_DIR)/4_place.hash
	$$($(1)_ENV) $$($(1)_PLACE_ENV) FLOW_CORNERS="slow fast" FLOW_INPUT_DB=$$($(1)_DIR)/4_2_stitch.odb FLOW_SDC=$$($(1)_SDC) \
	  $(FLOW_OPENROAD) -log $$($(1)_DIR)/logs/4_place.log flow/place.tcl
	python3 flow/vt_mix.py $$($(1)_DIR)/4_place.v | tee $$($(1)_DIR)/4_place_vt.txt
	python3 flow/layout_png.py --def $$($(1)_DIR)/4_place.def --out $$($(1)_DIR)/4_place.png \
	  --lef $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $$($(1)_MACRO_LEFS)

$$($(1)_DIR)/5_1_cts.hash: $$($(1)_DIR)/4_place.odb $$($(1)_PLACE_LIBS_SLOW) $$($(1)_PLACE_LIBS_FAST) FORCE
	$(FLOW_STAMP) $$@ $$($(1)_CTS) $(FLOW_COMMON) $$< $$($(1)_SDC) $$($(1)_PLACE_LIBS_SLOW) $$($(1)_PLACE_LIBS_FAST) \
	  -- $$($(1)_CTS_WORDS)
$$($(1)_DIR)/5_1_cts.odb: $$($(1)_DIR)/5_1_cts.hash
	$$($(1)_ENV) $$($(1)_PLACE_ENV) $$($(1)_CTS_ENV) FLOW_CORNERS="slow fast" FLOW_INPUT_DB=$$($(1)_DIR)/4_place.odb FLOW_SDC=$$($(1)_SDC) \
	  $(FLOW_OPENROAD) -log $$($(1)_DIR)/logs/5_1_cts.log $$($(1)_CTS)

$$($(1)_DIR)/5_2_grt.hash: $$($(1)_DIR)/5_1_cts.odb FORCE
	$(FLOW_STAMP) $$@ flow/global_route.tcl flow/fill.tcl $(FLOW_COMMON) $$< $$($(1)_SDC) \
	  -- $$($(1)_GRT_FIRST) / $$($(1)_GRT_SECOND)
$$($(1)_DIR)/5_2_grt.odb: $$($(1)_DIR)/5_2_grt.hash
	$$($(1)_ENV) $$($(1)_PLACE_ENV) FLOW_CORNERS="slow fast" FLOW_INPUT_DB=$$($(1)_DIR)/5_1_cts.odb FLOW_SDC=$$($(1)_SDC) \
	  FLOW_GRT_FIRST="$$($(1)_GRT_FIRST)" FLOW_GRT_SECOND="$$($(1)_GRT_SECOND)" \
	  $(FLOW_OPENROAD) -log $$($(1)_DIR)/logs/5_2_grt.log flow/global_route.tcl

$$($(1)_DIR)/5_3_route.hash: $$($(1)_DIR)/5_2_grt.odb FORCE
	$(FLOW_STAMP) $$@ flow/route.tcl $(FLOW_COMMON) $$< $$($(1)_DIR)/5_2_route.guide -- $$($(1)_ROUTE_THREADS)
$$($(1)_DIR)/5_3_route.odb: $$($(1)_DIR)/5_3_route.hash
	$$($(1)_ENV) $$($(1)_PLACE_ENV) FLOW_CORNERS=slow FLOW_INPUT_DB=$$($(1)_DIR)/5_2_grt.odb FLOW_GUIDES=$$($(1)_DIR)/5_2_route.guide \
	  FLOW_THREADS=$$($(1)_ROUTE_THREADS) $(FLOW_OPENROAD) -log $$($(1)_DIR)/logs/5_3_route.log flow/route.tcl

# the last violations are mended on the routed database, timed with its extracted parasitics and, at
# the top, with the routed slice; a round that stops on a pin without an access point lists its cell,
# and the next round starts afresh with that cell's nets unrouted as well
$$($(1)_DIR)/5_4_eco.hash: $$($(1)_DIR)/5_3_route.odb $$($(1)_MACRO_LIBS_SLOW) $$($(1)_MACRO_LIBS_FAST) FORCE
	$(FLOW_STAMP) $$@ flow/eco.tcl flow/extract.tcl flow/fill.tcl $(FLOW_COMMON) $$< $$($(1)_SDC) $$($(1)_MACRO_LIBS_SLOW) \
	  $$($(1)_MACRO_LIBS_FAST) -- $$($(1)_ROUTE_THREADS) $$($(1)_SLEW_MARGIN) $$($(1)_SCAN_ENABLE_MIN)
$$($(1)_DIR)/5_4_eco.odb: $$($(1)_DIR)/5_4_eco.hash
	$$($(1)_ENV) FLOW_CORNERS=slow FLOW_INPUT_DB=$$($(1)_DIR)/5_3_route.odb FLOW_SPEF=$$($(1)_DIR)/5_3_route.spef \
	  $(FLOW_OPENROAD) -log $$($(1)_DIR)/logs/5_4_extract.log flow/extract.tcl
	rm -f $$($(1)_DIR)/5_4_eco_access.txt
	for round in 1 2 3 4 5; do \
	  $$($(1)_ENV) FLOW_CORNERS="slow fast" FLOW_INPUT_DB=$$($(1)_DIR)/5_3_route.odb FLOW_SDC=$$($(1)_SDC) \
	    FLOW_SPEF=$$($(1)_DIR)/5_3_route.spef FLOW_THREADS=$$($(1)_ROUTE_THREADS) FLOW_SLEW_MARGIN=$$($(1)_SLEW_MARGIN) \
	    FLOW_SCAN_ENABLE_MIN=$$($(1)_SCAN_ENABLE_MIN) $(FLOW_OPENROAD) -log $$($(1)_DIR)/logs/5_4_eco.log flow/eco.tcl && exit 0; \
	  cp $$($(1)_DIR)/logs/5_4_eco.log $$($(1)_DIR)/logs/5_4_eco_round$$$$round.log; \
	  grep -q 'DRT-1231' $$($(1)_DIR)/logs/5_4_eco.log || exit 1; \
	done; exit 1

# setup misses that the ECO's route leaves are taken up by Vt swaps on its extracted wires
$$($(1)_DIR)/5_5_swap.hash: $$($(1)_DIR)/5_4_eco.odb $$($(1)_MACRO_LIBS_SLOW) $$($(1)_MACRO_LIBS_FAST) FORCE
	$(FLOW_STAMP) $$@ flow/vt_swap.tcl flow/extract.tcl $(FLOW_COMMON) $$< $$($(1)_SDC) $$($(1)_MACRO_LIBS_SLOW) \
	  $$($(1)_MACRO_LIBS_FAST)
$$($(1)_DIR)/5_5_swap.odb: $$($(1)_DIR)/5_5_swap.hash
	$$($(1)_ENV) FLOW_CORNERS=slow FLOW_INPUT_DB=$$($(1)_DIR)/5_4_eco.odb FLOW_SPEF=$$($(1)_DIR)/5_4_eco.spef \
	  $(FLOW_OPENROAD) -log $$($(1)_DIR)/logs/5_5_extract.log flow/extract.tcl
	$$($(1)_ENV) FLOW_CORNERS="slow fast" FLOW_INPUT_DB=$$($(1)_DIR)/5_4_eco.odb FLOW_SDC=$$($(1)_SDC) \
	  FLOW_SPEF=$$($(1)_DIR)/5_4_eco.spef $(FLOW_OPENROAD) -log $$($(1)_DIR)/logs/5_5_swap.log flow/vt_swap.tcl

$$($(1)_DIR)/6_final.hash: $$($(1)_DIR)/5_5_swap.odb FORCE
	$(FLOW_STAMP) $$@ flow/final.tcl flow/fill.tcl $(FLOW_COMMON) $$< $$($(1)_SDC)
$$($(1)_DIR)/6_final.odb: $$($(1)_DIR)/6_final.hash
	$$($(1)_ENV) FLOW_CORNERS="slow fast" FLOW_INPUT_DB=$$($(1)_DIR)/5_5_swap.odb FLOW_SDC=$$($(1)_SDC) \
	  $(FLOW_OPENROAD) -log $$($(1)_DIR)/logs/6_final.log flow/final.tcl
	python3 flow/vt_mix.py $$($(1)_DIR)/6_final.v | tee $$($(1)_DIR)/6_final_vt.txt
	python3 flow/layout_png.py --def $$($(1)_DIR)/6_final.def --out $$($(1)_DIR)/6_final.png \
	  --lef $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $$($(1)_MACRO_LEFS)

# stream out with KLayout; the kit ships no layout for its memories, so they stay empty cells
$$($(1)_DIR)/6_final.gds: $$($(1)_DIR)/6_final.odb $$($(1)_MACRO_GDS)
	$(FLOW_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_PLATFORM)/KLayout/asap7.lyt \
	  --output $$($(1)_DIR)/klayout.lyt --reference-dir $$($(1)_DIR) \
	  --lef-files $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef $(FLOW_CELL_LEFS) $$($(1)_MACRO_LEFS)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(1) -rd in_def=$$($(1)_DIR)/6_final.def \
	  -rd in_files="$(FLOW_CELL_GDS) $$($(1)_MACRO_GDS)" -rd seal_file="" -rd out_file=$$@ \
	  -rd tech_file=$$($(1)_DIR)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	  > $$($(1)_DIR)/logs/6_gds.log 2>&1 || (tail -20 $$($(1)_DIR)/logs/6_gds.log; exit 1)
endef

$(eval $(call flow_level,arn_slice,slice))
$(eval $(call flow_level,leoben_arn,top))

.PHONY: synth place top-picture
synth: slice-synth top-synth
place: slice-place top-place

# picture of the assembled top, slices and fill included, with the routing layers M2 to M5 only, since
# the power straps above hide the rest
top-picture: $(leoben_arn_DIR)/6_final.gds
	$(FLOW_PYTHON) flow/gds_png.py --gds $< --out $(leoben_arn_DIR)/6_final_assembled.png --layers 20/0,30/0,40/0,50/0

# abstract and timing models of the slice after its clock tree, for the top's floorplan and placement
arn_slice_EARLY := $(foreach corner,slow typical fast,$(FLOW_BUILD)/arn_slice/early/arn_slice_$(corner).lib) \
  $(FLOW_BUILD)/arn_slice/early/arn_slice.lef $(FLOW_BUILD)/arn_slice/early/arn_slice_latency.txt
$(arn_slice_DIR)/early.hash: $(arn_slice_DIR)/5_1_cts.odb FORCE
	$(FLOW_STAMP) $@ flow/views.tcl $(FLOW_COMMON) $< $(arn_slice_SDC) $(arn_slice_MACRO_LIBS_SLOW)
$(arn_slice_EARLY) &: $(arn_slice_DIR)/early.hash
	mkdir -p $(arn_slice_DIR)/early
	for corner in slow typical fast; do \
	  $(arn_slice_ENV) FLOW_VIEWS=$(arn_slice_DIR)/early FLOW_CORNERS=$$corner FLOW_INPUT_DB=$(arn_slice_DIR)/5_1_cts.odb \
	    FLOW_SDC=$(arn_slice_SDC) $(FLOW_OPENROAD) -log $(arn_slice_DIR)/logs/5_1_views_$$corner.log flow/views.tcl || exit 1; \
	done

# abstract and timing models of the routed slice for the top, each corner in a session of its own
.PHONY: slice-views
slice-views: $(arn_slice_VIEWS)
$(arn_slice_DIR)/views.hash: $(arn_slice_DIR)/6_final.odb FORCE
	$(FLOW_STAMP) $@ flow/views.tcl $(FLOW_COMMON) $< $(arn_slice_DIR)/6_final.spef $(arn_slice_SDC) $(arn_slice_MACRO_LIBS_SLOW)
$(arn_slice_VIEWS) &: $(arn_slice_DIR)/views.hash
	mkdir -p $(arn_slice_DIR)/views
	for corner in slow typical fast; do \
	  $(arn_slice_ENV) FLOW_VIEWS=$(arn_slice_DIR)/views FLOW_CORNERS=$$corner FLOW_INPUT_DB=$(arn_slice_DIR)/6_final.odb \
	    FLOW_SPEF=$(arn_slice_DIR)/6_final.spef FLOW_SDC=$(arn_slice_SDC) \
	    $(FLOW_OPENROAD) -log $(arn_slice_DIR)/logs/7_views_$$corner.log flow/views.tcl || exit 1; \
	done

# the top is placed and routed against the abstract of the slice's clock stage, so the routed slice
# must have the same one; this fails make layouts, but not the top's later stages
.PHONY: check-abstract
check-abstract: $(arn_slice_VIEWS) $(arn_slice_EARLY)
	cmp $(arn_slice_DIR)/views/arn_slice.lef $(arn_slice_DIR)/early/arn_slice.lef || \
	  { diff $(arn_slice_DIR)/views/arn_slice.lef $(arn_slice_DIR)/early/arn_slice.lef | head -4; \
	    echo "the routed slice's abstract differs from the one the top was placed with"; exit 1; }

# checks that CI runs on the slice: constraints, macros and supplies after global placement, and the
# placed design against the floorplan and scan targets; both run, and either fails the target
.PHONY: ci-place check-floorplan-slice check-floorplan-top
ci-place: $(arn_slice_DIR)/4_1_global.odb $(arn_slice_DIR)/4_place.odb
	status=0; \
	$(arn_slice_ENV) FLOW_CORNERS=slow FLOW_INPUT_DB=$(arn_slice_DIR)/4_1_global.odb FLOW_CHECK_SDC=$(arn_slice_SDC) \
	  $(FLOW_OPENROAD) -log $(arn_slice_DIR)/logs/ci_check.log flow/ci_check.tcl || status=1; \
	python3 scripts/check_floorplan.py --level arn_slice --def $(arn_slice_DIR)/4_place.def \
	  --lef $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(arn_slice_MACRO_LEFS) --top-layer $(arn_slice_TOP_LAYER) \
	  || status=1; \
	exit $$status

check-floorplan-slice: $(arn_slice_DIR)/4_place.odb
	python3 scripts/check_floorplan.py --level arn_slice --def $(arn_slice_DIR)/4_place.def \
	  --lef $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(arn_slice_MACRO_LEFS) --top-layer $(arn_slice_TOP_LAYER)

check-floorplan-top: $(leoben_arn_DIR)/4_place.odb
	python3 scripts/check_floorplan.py --level leoben_arn --def $(leoben_arn_DIR)/4_place.def \
	  --lef $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(leoben_arn_MACRO_LEFS) --top-layer $(leoben_arn_TOP_LAYER)
