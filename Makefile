# Mirid-RSC build: synthesis, layout, equivalence and sign-off of both levels

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.SECONDARY:

include tools/tools.mk

BUILD := build
LEVELS := rsc_lane mirid_rsc
STAGES := floorplan place cts route final

# Kit: slow corner of every Vt for synthesis, macros last
export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS := RVT LVT SLVT
SLOW_LIBS := $(foreach vt,$(VTS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBS := $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeram_256x128.lib
LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef

# Scan flops are swapped in after the floorplan, and DFFHQx4 and DFFLQx4 have
# no scan twin. Clock gates other than ICGx1 are left to the clock tree.
# Setup margin of synthesis in ps, on core_clk paths: wires and the clock
# tree take about 100 ps of what the estimate leaves
SYNTH_MARGIN ?= 100
SYNTH_MARGIN_CLOCKS := core_clk

DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
CLOCK_GATE := ICGx1_ASAP7_75t_R

# Lane partition
rsc_lane.files := rtl/lane/files.f
rsc_lane.blackboxes :=
rsc_lane.parameters := $(if $(META_DEPTH),META_DEPTH=$(META_DEPTH))
rsc_lane.clocks := core_clk
rsc_lane.scan_clocks := core_clk
rsc_lane.scan_chains := $(foreach c,0 1 2 3,{core_clk scan_in[$(c)] scan_out[$(c)]})
rsc_lane.scan_block_chains :=

# Top, with the lane as a black box
mirid_rsc.files := rtl/files.f
mirid_rsc.blackboxes := rsc_lane
mirid_rsc.parameters :=
mirid_rsc.clocks := core_clk fab_clk tck
# Resets held for equivalence of the placed netlist, whose registers the flow
# has moved and copied, so that both designs start from the reset state, for
# the interface specification's minimum of sixteen cycles
mirid_rsc.resets := core_rst_n=0 fab_rst_n=0 trst_n=0
mirid_rsc.reset_cycles := 16
mirid_rsc.scan_clocks := core_clk fab_clk
mirid_rsc.scan_chains := $(foreach c,16 17 18 19 20 21 22,{core_clk scan_in[$(c)] scan_out[$(c)]}) {fab_clk scan_in[23] scan_out[23]}
mirid_rsc.scan_block_chains := $(shell for l in 0 1 2 3; do for c in 0 1 2 3; do \
  echo "{u_lane$$l scan_in[$$c] scan_out[$$c] scan_in[$$((4 * l + c))] scan_out[$$((4 * l + c))]}"; done; done)
mirid_rsc.views := $(BUILD)/rsc_lane/abstract/rsc_lane.lef $(BUILD)/rsc_lane/abstract/rsc_lane_slow.lib

# Functional mode for equivalence: scan held off and the scan outputs left out
EQUIV_HOLD := scan_en=0
EQUIV_SCAN_PORTS := scan_out

.PHONY: all lint test ci signoff sizing handoff FORCE
all: $(foreach level,$(LEVELS),$(level)-place)

# Stage keys: a hash of what the stage reads, rewritten only when it changes,
# so that a fresh checkout with an old build/ redoes nothing. Side-by-side
# make runs (the CI steps) may write one key at once, so each writes its own
# temporary file and renames it into place.
define write_key
	@mkdir -p $(@D)
	@new=$$(mktemp $@.new.XXXXXX) && \
	{ echo '$(strip $(2))'; sha256sum $(1) | cut -d' ' -f1; } | sha256sum | cut -d' ' -f1 > $$new && \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "$@: inputs changed"; fi
endef

rtl_files = $$(sed -e 's:/[/].*::' -e 's/\#.*//' $($(1).files))
flow_sdcs = constraints/$(1)/flow.sdc $(shell sed -n 's:^ *source *\(constraints/[^ ]*\).*:\1:p' constraints/$(1)/flow.sdc 2>/dev/null)

# Synthesis
$(BUILD)/%/synth.key: FORCE
	$(call write_key,$(SYNTH_SCRIPT) $(call flow_sdcs,$*) $($*.files) $(call rtl_files,$*) $(SLOW_LIBS) $(MACRO_LIBS),\
	  $(SYNTH_VERSION) $($*.parameters) $($*.blackboxes) $(DONT_USE) $(CLOCK_GATE) $(SYNTH_MARGIN) $(SYNTH_MARGIN_CLOCKS))

$(BUILD)/%/synth.v: $(BUILD)/%/synth.key
	@mkdir -p $(@D)/logs
	@echo "synthesis of $*"
	@start=$$(date +%s); \
	SYNTH_TOP=$* SYNTH_OUT=$(@D)/synth SYNTH_FILE_LIST=$($*.files) SYNTH_SDC=constraints/$*/flow.sdc \
	SYNTH_PARAMETERS="$($*.parameters)" SYNTH_BLACKBOXES="$($*.blackboxes)" \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_CLOCK_GATE=$(CLOCK_GATE) SYNTH_THREADS=$(THREADS) \
	SYNTH_MARGIN=$(SYNTH_MARGIN) SYNTH_MARGIN_CLOCKS="$(SYNTH_MARGIN_CLOCKS)" \
	$(SYNTH_CMD) > $(@D)/logs/synth.log 2>&1 || { tail -20 $(@D)/logs/synth.log; exit 1; }; \
	echo "synthesis of $*: $$(( $$(date +%s) - start )) s" | tee $(@D)/synth/reports/time.txt
	@$(SYNTH_REF_CMD) --top $* $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) \
	  $(addprefix -G ,$($*.parameters)) $(addprefix --blackbox ,$($*.blackboxes)) \
	  $(addprefix --remove-port ,$(EQUIV_SCAN_PORTS)) -o $(@D)/synth/reference_scan.v \
	  --findings $(@D)/synth/reports/reference_scan_findings.txt \
	  $(call rtl_files,$*) > $(@D)/logs/reference_scan.log 2>&1
	cp $(@D)/synth/$*.v $@
	@cat $(@D)/synth/reports/vt_mix.txt
	@grep -v '^#' $(@D)/synth/reports/results.txt

# Layout stages: flow/LEVEL/STAGE.tcl reads the previous stage's output and
# writes its own. The scan flops are swapped into the saved floorplan, and the
# chains stitched into the saved placement.
rsc_lane.stages := $(STAGES) ir abstract views
mirid_rsc.stages := $(STAGES) ir crossing views
floorplan.previous := synth.v
place.previous := floorplan.odb
cts.previous := place.odb
route.previous := cts.odb
final.previous := route.odb
ir.previous := floorplan.odb
ir.output := ir/VDD.voltage.csv
crossing.previous := place.odb
crossing.output := reports/crossing.rpt
abstract.previous := place.odb
abstract.output := abstract/LEVEL.lef
views.previous := final.odb
views.output := views/LEVEL.lef
floorplan.scan := flow/scan_swap.tcl
place.scan := flow/scan_stitch.tcl

# The top's layout reads the lane's abstract and slow timing view from the
# placed lane up to placement, and the routed lane's views from the clock tree
# on; sign-off reads the final views
mirid_rsc.floorplan.inputs := $(mirid_rsc.views)
mirid_rsc.final_views := $(BUILD)/rsc_lane/views/rsc_lane.lef $(foreach corner,slow fast,$(BUILD)/rsc_lane/views/rsc_lane_$(corner).lib)
mirid_rsc.cts.inputs := $(mirid_rsc.final_views)
mirid_rsc.route.inputs := $(mirid_rsc.final_views)
mirid_rsc.final.inputs := $(mirid_rsc.final_views) $(BUILD)/rsc_lane/final.gds flow/mirid_rsc/lane_stream.py
mirid_rsc.cts.env := LANE_VIEWS=$(BUILD)/rsc_lane/views
mirid_rsc.route.env := LANE_VIEWS=$(BUILD)/rsc_lane/views
mirid_rsc.final.env := LANE_VIEWS=$(BUILD)/rsc_lane/views
mirid_rsc.views.inputs := $(mirid_rsc.final_views) $(BUILD)/rsc_lane/views/rsc_lane_typical.lib \
  $(BUILD)/mirid_rsc/final.gds $(BUILD)/mirid_rsc/final.v $(wildcard constraints/mirid_rsc/views*.sdc) \
  constraints/mirid_rsc/chains.sdc
rsc_lane.views.inputs := $(BUILD)/rsc_lane/final.gds $(BUILD)/rsc_lane/final.v constraints/rsc_lane/views.sdc
mirid_rsc.views.env := LANE_VIEWS=$(BUILD)/rsc_lane/views
# The views copy the final stream and netlist, which the final stage writes
# beside its database
$(foreach level,$(LEVELS),$(eval $(BUILD)/$(level)/final.gds $(BUILD)/$(level)/final.v: $(BUILD)/$(level)/final.odb ;))
$(foreach corner,slow typical fast,$(eval $(BUILD)/rsc_lane/abstract/rsc_lane_$(corner).lib: $(BUILD)/rsc_lane/abstract/rsc_lane.lef ;))
$(foreach corner,slow typical fast,$(eval $(BUILD)/rsc_lane/views/rsc_lane_$(corner).lib: $(BUILD)/rsc_lane/views/rsc_lane.lef ;))

stage_output = $(BUILD)/$(1)/$(subst LEVEL,$(1),$(or $($(2).output),$(2).odb))
stage_scripts = $(filter-out $(foreach stage,$($(1).stages) eco,flow/$(1)/$(stage).tcl),$(wildcard flow/$(1)/*.tcl)) \
  $(wildcard flow/common.tcl flow/lib/*.tcl flow/$(2)*.tcl) $(if $(filter floorplan,$(2)),$(wildcard flow/pdn*.tcl)) \
  flow/$(1)/$(2).tcl $($(2).scan)

define layout_stage
$(BUILD)/$(1)/$(2).key: $(BUILD)/$(1)/$($(2).previous) $($(1).$(2).inputs) FORCE
	$$(call write_key,$$(call stage_scripts,$(1),$(2)) $$(call flow_sdcs,$(1)) $(BUILD)/$(1)/$($(2).previous) $($(1).$(2).inputs),$(PNR_VERSION))

$(call stage_output,$(1),$(2)): $(BUILD)/$(1)/$(2).key
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "$(2) of $(1)"
	@start=$$$$(date +%s); \
	$($(1)_stage_env) $($(1).$(2).env) $(PNR_CMD) flow/$(1)/$(2).tcl > $(BUILD)/$(1)/logs/$(2).log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/$(2).log; exit 1; }; \
	test -f $$@ || { echo "flow/$(1)/$(2).tcl wrote no $$@"; exit 1; }; \
	$(if $($(2).scan),$($(1)_stage_env) SCAN_DB=$$@ $(PNR_CMD) $($(2).scan) > $(BUILD)/$(1)/logs/$(2)_scan.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/$(2)_scan.log; exit 1; };) \
	echo "$(2) of $(1): $$$$(( $$$$(date +%s) - start )) s"

.PHONY: $(1)-$(2)
$(1)-$(2): $(call stage_output,$(1),$(2))
endef

# Environment of the layout scripts
stage_env = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) FLOW_SDC=constraints/$(1)/flow.sdc THREADS=$(THREADS) \
  SCAN_CLOCKS="$($(1).scan_clocks)" SCAN_CHAINS="$($(1).scan_chains)" \
  SCAN_BLOCK_CHAINS="$($(1).scan_block_chains)" SCAN_CHAIN_FILE=$(BUILD)/$(1)/scan_chains.txt \
  SCAN_ORDER_FILE=$(BUILD)/$(1)/scan_order.txt \
  SCAN_VIEWS="$($(1).views)"

$(foreach level,$(LEVELS),$(eval $(level)_stage_env := $(call stage_env,$(level))))
$(foreach level,$(LEVELS),$(foreach stage,$($(level).stages),$(eval $(call layout_stage,$(level),$(stage)))))

.PHONY: $(foreach level,$(LEVELS),$(level)-synth)
$(foreach level,$(LEVELS),$(eval $(level)-synth: $(BUILD)/$(level)/synth.v))

# Placed level against its constraints, macros and supplies
%-place-check: $(BUILD)/%/place.odb
	@CHECK_LEFS="$(LEFS) $(filter %.lef,$($*.views))" CHECK_LIBS="$(SLOW_LIBS) $(MACRO_LIBS) $(filter %.lib,$($*.views))" \
	CHECK_DB=$< CHECK_SDC=constraints/$*/flow.sdc \
	$(PNR_CMD) $(PNR_CHECK_SCRIPT) > $(BUILD)/$*/logs/place_check.log 2>&1 || { tail -20 $(BUILD)/$*/logs/place_check.log; exit 1; }
	@if grep -E '$(PNR_CHECK_FAIL)' $(BUILD)/$*/logs/place_check.log; then \
	  echo "placed $* fails its checks ($(BUILD)/$*/logs/place_check.log)"; exit 1; fi
	@grep -E '^Macros checked|^Unconnected supply' $(BUILD)/$*/logs/place_check.log
	@echo "placed $* passes its checks"

# Placed level against its floorplan and scan targets
%-floorplan-check: $(BUILD)/%/place.odb
	LEVEL=$* openroad -no_init -exit tests/floorplan/check.tcl

# Equivalence with the RTL
$(BUILD)/%/place.v: $(BUILD)/%/place.odb
	NETLIST_DB=$< NETLIST_OUT=$@ $(PNR_CMD) $(PNR_NETLIST_SCRIPT) > $(BUILD)/$*/logs/place_netlist.log 2>&1

%-eq-synth: $(BUILD)/%/synth.v
	EQUIV_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" EQUIV_CLOCKS="$($*.clocks)" THREADS=$(THREADS) \
	$(EQUIV_CMD) $(BUILD)/$*/eq_synth $* $(BUILD)/$*/synth/reference.v \
	  $(BUILD)/$*/synth/reports/reference_findings.txt $< $(BUILD)/$*/synth/hints

%-eq-place: $(BUILD)/%/place.v
	EQUIV_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" EQUIV_CLOCKS="$($*.clocks)" THREADS=$(THREADS) \
	EQUIV_CONSTANTS="$(EQUIV_HOLD)" EQUIV_REMOVE_PORTS="$(EQUIV_SCAN_PORTS)" EQUIV_RESETS="$($*.resets)" \
	EQUIV_RESET_CYCLES="$($*.reset_cycles)" \
	$(EQUIV_CMD) $(BUILD)/$*/eq_place $* $(BUILD)/$*/synth/reference_scan.v \
	  $(BUILD)/$*/synth/reports/reference_scan_findings.txt $< $(BUILD)/$*/synth/hints

# Lane sizing: the lane at each metadata queue depth
SIZING_DEPTHS := 2 3 4
sizing:
	@for depth in $(SIZING_DEPTHS); do \
	  $(MAKE) --no-print-directory BUILD=$(BUILD)/sizing/depth$$depth META_DEPTH=$$depth rsc_lane-synth || exit 1; \
	done
	@for depth in $(SIZING_DEPTHS); do \
	  echo "META_DEPTH $$depth: $$(grep -E '^(cells|area|registers)' $(BUILD)/sizing/depth$$depth/rsc_lane/synth/reports/results.txt | tr '\n' ' ')"; \
	done

# Cells, flops and area of each unit, from the synthesized netlists
# (UNIT_SIZES_FLAGS=--rst prints the tables of the specification)
UNIT_SIZES_FLAGS ?=
.PHONY: unit-sizes
unit-sizes: $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth.v)
	$(foreach level,$(LEVELS),tests/metrics/unit_sizes.py --depth 3 --merge-indexes $(UNIT_SIZES_FLAGS) \
	  $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) $(addprefix --blackbox ,$($(level).blackboxes)) \
	  $(BUILD)/$(level)/synth.v &&) true

# Sign-off
%-bench: FORCE
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/$*-bench

rsc_lane-early: $(BUILD)/rsc_lane/place.odb
	signoff run signoff/rsc_lane.toml --early $(BUILD)/rsc_lane/place.def --out $(BUILD)/signoff/rsc_lane-early

mirid_rsc-early: $(BUILD)/mirid_rsc/synth.v $(foreach corner,slow typical fast,$(BUILD)/rsc_lane/abstract/rsc_lane_$(corner).lib)
	signoff run signoff/mirid_rsc.toml --early $< -D lane_views=$(BUILD)/rsc_lane/abstract --out $(BUILD)/signoff/mirid_rsc-early

# Views of both levels for integration: stream, abstract, timing view and
# parasitics of each corner, netlist, under BUILD/LEVEL/views
.PHONY: views
views: $(foreach level,$(LEVELS),$(level)-views)

# Hand-off of both levels under BUILD/handoff, a folder a level and a
# MANIFEST: the views, the constraints of each mode as the timer holds them on
# the final layout, the scan chains and the IR figures. The IR figures come
# from the level's sign-off report, which must have read the same stream, so
# the hand-off follows a sign-off run of both levels.
HANDOFF := $(BUILD)/handoff
HANDOFF_MODES := func shift mbist
HANDOFF_CORNERS := slow typical fast
HANDOFF_PYTHON := $(or $(PYTHON_EXE),python3)
# The lane's timing view serves every mode, while the top has one for each
# test mode beside the functional one
mirid_rsc.view_modes := shift mbist
handoff_views = $(1).gds $(1).lef $(1).v $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef \
  $(foreach mode,$($(1).view_modes),$(1)_$(mode)_$(corner).lib))
handoff_files = $(addprefix $(HANDOFF)/$(1)/,$(call handoff_views,$(1)) \
  $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc) $(1)_scan.json $(1)_ir.csv)
mode_sdcs = constraints/$(1)/$(2).sdc $(shell sed -n 's:^ *source *\(constraints/[^ ]*\).*:\1:p' constraints/$(1)/$(2).sdc 2>/dev/null)

HANDOFF_MANIFEST_FLAGS ?=
handoff: $(foreach level,$(LEVELS),$(level)-views) $(HANDOFF)/MANIFEST

$(HANDOFF)/MANIFEST: $(foreach level,$(LEVELS),$(call handoff_files,$(level))) flow/handoff/manifest.py FORCE
	@flow/handoff/manifest.py $(HANDOFF) $(filter $(HANDOFF)/%,$^) $(HANDOFF_MANIFEST_FLAGS)

# The chain order is written by the clock tree stage
$(BUILD)/%/scan_order.txt: $(BUILD)/%/cts.odb ;

# Views as written, and the stream once each block in it is seen to hold
# the block's own layout
define handoff_level
$(addprefix $(HANDOFF)/$(1)/,$(filter-out %.gds,$(call handoff_views,$(1)))): $(HANDOFF)/$(1)/%: $(call stage_output,$(1),views)
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/views/$$* $$@

$(HANDOFF)/$(1)/$(1).gds: $(call stage_output,$(1),views) flow/handoff/check_gds.py $(foreach block,$($(1).blackboxes),$(HANDOFF)/$(block)/$(block).gds)
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/views/$(1).gds $$@
	$(HANDOFF_PYTHON) flow/handoff/check_gds.py $$@ --top $(1) $(foreach block,$($(1).blackboxes),--block $(block)=$(HANDOFF)/$(block)/$(block).gds)

$(HANDOFF)/$(1)/$(1)_scan.json: flow/handoff/scan_chains.py $(BUILD)/$(1)/scan_order.txt $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_shift.sdc \
  $(foreach block,$($(1).blackboxes),$(BUILD)/$(block)/scan_order.txt $(HANDOFF)/$(block)/$(block).v)
	flow/handoff/scan_chains.py --design $(1) --chains $(BUILD)/$(1)/scan_order.txt --netlist $(HANDOFF)/$(1)/$(1).v \
	  --shift-sdc $(HANDOFF)/$(1)/$(1)_shift.sdc -o $$@ \
	  $(foreach block,$($(1).blackboxes),--block $(block) $(BUILD)/$(block)/scan_order.txt $(HANDOFF)/$(block)/$(block).v)

$(HANDOFF)/$(1)/$(1)_ir.csv: flow/handoff/ir_figures.py $(HANDOFF)/$(1)/$(1).gds $(wildcard $(BUILD)/signoff/$(1)/report.json)
	flow/handoff/ir_figures.py --design $(1) --gds $(HANDOFF)/$(1)/$(1).gds -o $$@ $(BUILD)/signoff/$(1)/report.json
endef

# Constraints of one mode, written in a session of their own
define handoff_sdc
$(HANDOFF)/$(1)/$(1)_$(2).sdc: $(call stage_output,$(1),views) flow/handoff/write_sdc.tcl flow/handoff/check_sdc.py $(call mode_sdcs,$(1),$(2))
	@mkdir -p $$(@D)
	@echo "$(2) constraints of $(1)"
	@$($(1)_stage_env) $($(1).views.env) SDC_MODE=$(2) SDC_OUT=$$@ $(PNR_CMD) flow/handoff/write_sdc.tcl \
	  > $(BUILD)/$(1)/logs/handoff_$(2).log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/handoff_$(2).log; exit 1; }
	flow/handoff/check_sdc.py --design $(1) $$@
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))

# Read-back of the top's hand-off views in a fresh timing session, set beside
# the sign-off run's port slacks, and the hand-off stream against the one that
# sign-off checked. Run once for a release record.
.PHONY: handoff-readback
handoff-readback: $(HANDOFF)/MANIFEST
	HANDOFF_DIR=$(HANDOFF)/mirid_rsc READBACK_OUT=$(CHECKS)/readback openroad -no_init -no_splash -exit tests/handoff/readback_top.tcl
	tests/handoff/compare_ports.py $(CHECKS)/readback/readback_top.csv $(BUILD)/signoff/mirid_rsc
	$(foreach level,$(LEVELS),$(HANDOFF_PYTHON) tests/handoff/gds_signed_off.py $(HANDOFF)/$(level)/$(level).gds \
	  --gds $(BUILD)/$(level)/final.gds --report $(BUILD)/signoff/$(level)/report.json &&) true

# Each level's hand-off timing views read back against the netlist and
# parasitics handed off with them, in every corner and mode
.PHONY: views-readback $(foreach level,$(LEVELS),$(level)-views-readback)
views-readback: $(foreach level,$(LEVELS),$(level)-views-readback)
rsc_lane-views-readback: $(HANDOFF)/MANIFEST
	tests/handoff/views_readback.py rsc_lane $(HANDOFF)/rsc_lane --out $(CHECKS)/views_readback/rsc_lane --jobs $(THREADS)
mirid_rsc-views-readback: $(HANDOFF)/MANIFEST
	tests/handoff/views_readback.py mirid_rsc $(HANDOFF)/mirid_rsc --lane-views $(HANDOFF)/rsc_lane \
	  --out $(CHECKS)/views_readback/mirid_rsc --jobs $(THREADS)

# Layout pictures of the documents, copied into runs/img for a commit. The
# flow and sign-off write only under BUILD, so that a hand-off names a clean
# commit. The IR picture comes from make flat-ir.
.PHONY: pictures
pictures: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.odb $(BUILD)/$(level)/place.odb)
	@test -f $(CHECKS)/ir/drop.png || { echo "no $(CHECKS)/ir/drop.png: run make flat-ir first"; exit 1; }
	$(foreach level,$(LEVELS),QT_QPA_PLATFORM=offscreen LEVEL=$(level) BUILD_DIR=$(BUILD)/$(level) \
	  openroad -no_init -exit flow/lib/picture.tcl > $(BUILD)/$(level)/logs/picture.log 2>&1 &&) true
	@mkdir -p runs/img
	cp $(foreach level,$(LEVELS),$(BUILD)/$(level)/img/$(level)_place.png $(BUILD)/$(level)/img/$(level)_route.png) runs/img/
	cp $(CHECKS)/ir/drop.png runs/img/mirid_rsc_ir.png

# The top's IR feed points, at the bumps, for sign-off's [power] table
signoff/mirid_rsc.sources.toml: $(BUILD)/mirid_rsc/ir/VDD.voltage.csv
	cp $(BUILD)/mirid_rsc/ir/sources.toml $@

# Sign-off of the block: every level built to its views, the sign-off command
# on each level (the lane first), the hand-off, the floorplan checks and every
# check of the project's own, each run to the end, then one summary of all
# verdicts.
# The summary goes to BUILD/signoff/summary.txt and the target fails if any
# step failed. SIGNOFF_FLAGS = --record adds the runs to runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS := lint rsc_lane-eq-synth views ir-sources rsc_lane-signoff mirid_rsc-signoff \
  handoff views-readback rsc_lane-floorplan-check mirid_rsc-floorplan-check \
  rtl-checks final-checks hold-buffers flat-timing lane-power flat-ir

signoff:
	@mkdir -p $(BUILD)/signoff; summary=$(BUILD)/signoff/summary.txt; failed=0; begin=$$(date +%s); \
	echo "# sign-off of $$(git rev-parse --short HEAD 2>/dev/null || echo 'an unknown commit')$$(git diff --quiet HEAD 2>/dev/null || echo ' with local changes'), $$(date -u +%Y-%m-%dT%H:%MZ)" > $$summary.new; \
	for step in $(SIGNOFF_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step 2>&1 | tee $(BUILD)/signoff/$$step.log; then result=PASS; \
	  else result=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-4s %-26s %6d s\n' $$result $$step $$(( $$(date +%s) - start )) >> $$summary.new; \
	done; \
	for step in $(SIGNOFF_STEPS); do \
	  grep -hE '^(SIGNOFF (PASS|OPEN|FAIL)|[A-Z]+( [A-Z]+)? (PASS|FAIL) )' $(BUILD)/signoff/$$step.log | cut -c1-150 | sed 's/^/  /'; \
	done >> $$summary.new; \
	took=$$(( $$(date +%s) - begin )); echo "$$failed of $(words $(SIGNOFF_STEPS)) steps failed, $$((took / 60)) min" >> $$summary.new; \
	mv $$summary.new $$summary; echo; cat $$summary; test $$failed -eq 0

.PHONY: ir-sources hold-buffers hold-arrivals $(foreach level,$(LEVELS),$(level)-signoff)
$(foreach level,$(LEVELS),$(level)-signoff): %-signoff:
	signoff run signoff/$*.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$*

# The committed feed points of the top's IR analysis must be those of this build
ir-sources: $(BUILD)/mirid_rsc/ir/VDD.voltage.csv
	@cmp $(BUILD)/mirid_rsc/ir/sources.toml signoff/mirid_rsc.sources.toml || \
	  { echo "IR SOURCES FAIL signoff/mirid_rsc.sources.toml differs from this build's: make signoff/mirid_rsc.sources.toml"; exit 1; }
	@echo "IR SOURCES PASS signoff/mirid_rsc.sources.toml is this build's"

# Hold buffers under 5% of each level's placed cells
HOLD_BUFFER_PERCENT := 5
hold-buffers: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.odb)
	openroad -no_init -no_splash -exit -python tests/metrics/hold_buffers.py $(BUILD)/rsc_lane/final.def rsc_lane $(HOLD_BUFFER_PERCENT)
	openroad -no_init -no_splash -exit -python tests/metrics/hold_buffers.py $(BUILD)/mirid_rsc/final.def mirid_rsc $(HOLD_BUFFER_PERCENT) \
	  $(BUILD)/rsc_lane/views/rsc_lane.lef

# Clock arrivals of the paths that the top's hold buffers repair, at FF
hold-arrivals: $(call stage_output,mirid_rsc,views)
	$(mirid_rsc_stage_env) LANE_VIEWS=$(BUILD)/rsc_lane/views HOLD_SPEF=$(BUILD)/mirid_rsc/views/mirid_rsc_fast.spef \
	  HOLD_CSV=$(BUILD)/mirid_rsc/hold_arrivals.csv $(PNR_CMD) tests/metrics/hold_arrivals.tcl > $(BUILD)/mirid_rsc/logs/hold_arrivals.log 2>&1 || \
	  { tail -5 $(BUILD)/mirid_rsc/logs/hold_arrivals.log; exit 1; }
	tests/metrics/hold_arrivals.py $(BUILD)/mirid_rsc/hold_arrivals.csv $(HOLD_ARRIVALS_BASE)

# The project's own checks beside sign-off (tests/README.rst)
CHECKS := $(BUILD)/checks
.PHONY: checks rtl-checks final-checks flat-timing
checks: rtl-checks final-checks

rtl-checks:
	tests/xcheck/run.sh rsc_lane $(CHECKS)/xcheck/rsc_lane -f rtl/lane/files.f $(rsc_lane.models) -v $(CELL_MODELS)
	tests/xcheck/run.sh mirid_rsc $(CHECKS)/xcheck/mirid_rsc -f rtl/files.f $(mirid_rsc.models) -v $(CELL_MODELS)

final-checks: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.odb)
	tests/xcheck/run.sh --netlist rsc_lane $(CHECKS)/xcheck/rsc_lane_final $(BUILD)/rsc_lane/final.v $(rsc_lane.models)
	tests/xcheck/run.sh --netlist mirid_rsc $(CHECKS)/xcheck/mirid_rsc_final $(BUILD)/mirid_rsc/final.v $(BUILD)/rsc_lane/final.v $(mirid_rsc.models)
	tests/scan/scan_flush.py --top rsc_lane --chains $(BUILD)/rsc_lane/scan_order.txt --out $(CHECKS)/scan/rsc_lane \
	  $(BUILD)/rsc_lane/final.v $(rsc_lane.models)
	tests/scan/scan_flush.py --top mirid_rsc --chains $(BUILD)/mirid_rsc/scan_order.txt \
	  --block-chains $(BUILD)/rsc_lane/scan_order.txt --out $(CHECKS)/scan/mirid_rsc \
	  $(BUILD)/mirid_rsc/final.v $(BUILD)/rsc_lane/final.v $(mirid_rsc.models)
	tests/bist/run.py --out $(CHECKS)/bist/mirid_rsc $(BUILD)/mirid_rsc/final.v $(BUILD)/rsc_lane/final.v $(mirid_rsc.models)
	$(foreach level,$(LEVELS),tests/metrics/vt_mix.py $(BUILD)/$(level)/final.v &&) true
	openroad -no_init -no_splash -exit -python tests/metrics/utilization.py $(BUILD)/rsc_lane/place.def 53 55

# Each lane's power under the top's workload, and how often the staging
# banks write one bank and read the other, from the final netlists. It
# compares with the lane's own sign-off run, so it follows a whole sign-off.
.PHONY: lane-power
lane-power:
	tests/power/lane_power.py --out $(CHECKS)/power --spef $(BUILD)/rsc_lane/views/rsc_lane_typical.spef \
	  --signoff-lane $(BUILD)/signoff/rsc_lane/report.json \
	  $(BUILD)/mirid_rsc/final.v $(BUILD)/rsc_lane/final.v $(mirid_rsc.models)

# The top's static drop with each lane's own grid and cells in place, since
# sign-off joins a hardened block into one node. It reads sign-off's instance
# power of both levels and the lanes' power under the top's workload, so it
# follows lane-power.
.PHONY: flat-ir
flat-ir:
	tests/power/flat_ir.py --top-def $(BUILD)/mirid_rsc/final.def --lane-def $(BUILD)/rsc_lane/final.def \
	  --lef $(filter-out %_tech_1x_201209.lef,$(LEFS)) --sources signoff/mirid_rsc.sources.toml \
	  --top-power $(BUILD)/signoff/mirid_rsc/power/instances.tsv --lane-power $(BUILD)/signoff/rsc_lane/power/instances.tsv \
	  --lane-workload $(CHECKS)/power/sta --limits signoff/rsc_lane.limits.toml signoff/mirid_rsc.limits.toml \
	  --out $(CHECKS)/ir --picture $(CHECKS)/ir/drop.png

# Flat timing reads the netlists and parasitics that sign-off writes, so it
# follows a whole sign-off run of both levels (or one with --only parasitics)
flat-timing:
	PNR_CMD="$(PNR_CMD)" tests/timing/flat_timing.py --lane $(BUILD)/signoff/rsc_lane --top $(BUILD)/signoff/mirid_rsc \
	  --out $(CHECKS)/flat


# Lint: the kit's cell models are read for the clock gate, and their own
# warnings are waived in a generated control file
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
LINT_FLAGS := --lint-only -Wall -Wno-SPECIFYIGN --timescale-override 1ns/1ps
rsc_lane.models := tb/rsc_fault_pkg.sv models/fakeregfile_128x64.sv
mirid_rsc.models := tb/rsc_fault_pkg.sv models/fakeregfile_128x64.sv models/fakeram_256x128.sv

$(BUILD)/lint/kit_cells.vlt:
	@mkdir -p $(@D)
	printf '`verilator_config\nlint_off -file "%s"\n' $(CELL_MODELS) > $@

lint: $(BUILD)/lint/kit_cells.vlt
	$(foreach level,$(LEVELS),verilator $(LINT_FLAGS) --top-module $(level) $< rtl/lint.vlt -f $($(level).files) $($(level).models) -v $(CELL_MODELS) &&) true
	$(foreach level,$(LEVELS),$(SIM_ELAB_CMD) --top $(level) -f $($(level).files) $($(level).models) -v $(CELL_MODELS) &&) true

# Continuous integration: the benches with mutants and coverage, the lane's
# flow through placement with its checks and equivalence, and the early
# sign-off of both levels. Steps that don't depend on each other run side by
# side, each with THREADS threads, and every step runs to its end.
CI_JOBS ?= 4
CI_STEPS := rsc_lane-bench mirid_rsc-bench rsc_lane-place-check rsc_lane-eq-place rsc_lane-floorplan-check \
  rsc_lane-early mirid_rsc-synth mirid_rsc-early
CI_OUT := $(BUILD)/ci

ci-rsc_lane-eq-place ci-rsc_lane-floorplan-check ci-rsc_lane-early: ci-rsc_lane-place-check
ci-mirid_rsc-early: ci-rsc_lane-place-check ci-mirid_rsc-synth

$(addprefix ci-,$(CI_STEPS)): ci-%: FORCE
	@mkdir -p $(CI_OUT); start=$$(date +%s); \
	if $(MAKE) --no-print-directory $* > $(CI_OUT)/$*.log 2>&1; then result=PASS; \
	else result=FAIL; tail -40 $(CI_OUT)/$*.log; fi; \
	echo "CI $$result $* ($$(( $$(date +%s) - start )) s)" | tee $(CI_OUT)/$*.result

ci:
	@rm -rf $(CI_OUT); begin=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(CI_JOBS) $(addprefix ci-,$(CI_STEPS)); \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if grep -q '^CI PASS' $(CI_OUT)/$$step.result 2>/dev/null; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "CI FAIL $$step"; fi; \
	done; \
	took=$$(( $$(date +%s) - begin )); echo "CI took $$((took / 60)) min $$((took % 60)) s"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

test: ci
