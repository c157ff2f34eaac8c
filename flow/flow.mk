# ==============================================================================
# flow.mk : Yosys and OpenROAD flow through placement
# ==============================================================================

FLOW_BUILD   ?= build/flow
PLACED_ODB    = $(FLOW_BUILD)/placed.odb
TOP          := shispare_la
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_COPY     := $(FLOW_BUILD)/platform/lib
STAGE         = flow/stage.sh $(FLOW_BUILD)
OPENROAD      = openroad -no_init -no_splash -exit -threads 8
YOSYS         = yosys -c

MACROS       := fakeram_256x128 fakeram7_128x64 fakeregfile_128x64
RTL_FILES    ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)

export TOP FLOW_BUILD PLATFORM_DIR LIB_COPY MACROS RTL_FILES

# ------------------------------------------------------------------------------
# Settings by stage
# ------------------------------------------------------------------------------

# Synthesis
export VT_LIST         := LVT RVT SLVT
export DONT_USE        := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
export SYNTH_PERIOD_PS := 800

# Floorplan
# The core size was fixed at RTL freeze from CORE_UTILIZATION and CORE_ASPECT
# (specification, section 17.1.1).
export CORE_SIZE_UM      := 266.976 166.86
export CORE_UTILIZATION  := 0.54
export CORE_ASPECT       := 1.6
export CORE_MARGIN_UM    := 2.16
export KEEPOUT_WIDTH     := 0.25
export KEEPOUT_HEIGHT    := 0.3333
export MACRO_HALO_UM     := 2.0
# Row ends farther than this from an M5 strap pair get a pair (pdn.tcl).
export ROW_END_STRAP_UM  := 2.0
export WEST_ZONE_UM      := 40.0
export EAST_READ_SIDE_UM := 12.0

# Placement
export FLOW_SDC          := constraints/mode_a.sdc
export PLL_PORT_BUFFER   := BUFx2_ASAP7_75t_SL
export PLACE_DENSITY     := 0.60
export SIGNAL_TOP_LAYER  := M7

# Last flop of each scan chain, chain 0 first. scan_out is referenced to
# core_clk in mode_a and mode_b, so every chain ends on a core_clk register
# whatever the placement. These read capture bits of the up shadow banks are
# placed in the west pin channel, about 15 um from the scan pins.
export SCAN_CHAIN_ENDS   := u_up.u_tracker.u_channel.g_capture[1].captured[0] \
                            u_up.u_tracker.u_channel.g_capture[1].captured[2] \
                            u_up.u_tracker.u_channel.g_capture[1].captured[3] \
                            u_up.u_tracker.u_channel.g_capture[2].captured[0] \
                            u_up.u_tracker.u_channel.g_capture[2].captured[3] \
                            u_up.u_tracker.u_channel.g_capture[3].captured[0] \
                            u_up.u_tracker.u_channel.g_capture[3].captured[2] \
                            u_up.u_tracker.u_channel.g_capture[3].captured[3]

# Clock tree, in SLVT for insertion delay. The trunk cell stays out of the
# tree builder's buffer list, or the builder takes the trunk for a finished
# tree and skips the tap net.
export TRUNK_CELL         := BUFx24_ASAP7_75t_SL
export TRUNK_STAGES       := 0.0 1.0
export RATE_ENABLE_BUFFER := BUFx4f_ASAP7_75t_SL

# core_clk tree: register groups with their leaf drivers and gate copies,
# then the upper levels from the leaves up, each as cell:size
export CORE_TREE          := own
export TREE_BUILDER_BELOW := 1
export TREE_LEAF_CELL     := BUFx24_ASAP7_75t_SL
export TREE_LEAF_SIZE     := 200
export TREE_GATE_CELL     := ICGx5_ASAP7_75t_SL
export TREE_GATE_SIZE     := 48
export TREE_LEAF_SPAN_UM  := 40
export TREE_LEVELS        := BUFx24_ASAP7_75t_SL:6 BUFx24_ASAP7_75t_SL:4
export TREE_TOP_CELL      := BUFx24_ASAP7_75t_SL
export TREE_TOP_SIZE      := 4
export TREE_PLACE_SHARE   := 0.5
export TREE_MERGE_ROOTS   := 1
export CTS_OPTIONS        := -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
                             -root_buf BUFx16f_ASAP7_75t_SL -sink_clustering_enable \
                             -sink_clustering_size 30 -sink_clustering_max_diameter 60
export CLOCK_GATE_CELL    := ICGx3_ASAP7_75t_R
export CLOCK_TAP_CELL     := BUFx8_ASAP7_75t_SL
export GATE_TAP_DELAY_PS  := 25
export GATE_TAP_REACH_UM  := 8
export GATE_TAP_SHARE_UM  := 15
export GATE_TAP_SHARE     := 0.7
export GATE_TAP_TRUNK_GROUP := 8
export GATE_TAP_TRUNK_CELL  := BUFx24_ASAP7_75t_SL
export CLOCK_RELAY_CELL   := BUFx12f_ASAP7_75t_SL
export LEAF_REACH_UM      := 25
export LEAF_GROUP_UM      := 15
export LONE_SINK_CELL     := BUFx4f_ASAP7_75t_SL
export LATCH_REACH_UM     := 80
export LATCH_WIRE_UM      := 50
export CLOCK_SLEW_RELAY_PS := 70

# Repair after the tree and at global route. Run 06 read setup 29 ps worse at
# sign-off than at global route, so the setup margin covers that gap. A hold
# margin of 20 ps asked for over 12,500 hold buffers after the tree and
# stopped (RSZ-0060, run 07), so hold stays at 8 ps and the ECO rounds on the
# extracted database mend what sign-off still finds.
export SETUP_MARGIN_PS   := 30
export HOLD_MARGIN_PS    := 8

# Shift-mode balance of the trace tree: buffers on the trace mux's scan_clk
# input until the trace registers' mean arrival at FF is within this of the
# mean of all registers.
export SCAN_BALANCE_CELL         := BUFx4f_ASAP7_75t_SL
export SCAN_BALANCE_TOLERANCE_PS := 5

# Hold at global route, in every mode. Run 07 read mode_a hold 10 ps worse at
# sign-off than at global route with an 8 ps margin, and repaired the shift
# mode on routed estimates not at all (-22 ps at FF at sign-off).
export ROUTE_HOLD_MARGIN_PS := 15

# Routing
export GRT_ADJUSTMENT    := 0.25

SYNTH_SETTINGS := $(TOP) $(VT_LIST) $(DONT_USE) $(SYNTH_PERIOD_PS) $(RTL_FILES)
FLOOR_SETTINGS := $(CORE_SIZE_UM) $(CORE_UTILIZATION) $(CORE_ASPECT) $(CORE_MARGIN_UM) $(KEEPOUT_WIDTH) $(KEEPOUT_HEIGHT) $(MACRO_HALO_UM) $(ROW_END_STRAP_UM) $(WEST_ZONE_UM) $(EAST_READ_SIDE_UM)
PLACE_SETTINGS := $(FLOW_SDC) $(PLL_PORT_BUFFER) $(PLACE_DENSITY) $(SIGNAL_TOP_LAYER) $(SCAN_CHAIN_ENDS)
CTS_SETTINGS   := $(FLOW_SDC) $(TRUNK_CELL) $(TRUNK_STAGES) $(RATE_ENABLE_BUFFER) $(CORE_TREE) $(TREE_BUILDER_BELOW) $(TREE_LEAF_CELL) $(TREE_LEAF_SIZE) \
                  $(TREE_GATE_CELL) $(TREE_GATE_SIZE) $(TREE_LEAF_SPAN_UM) $(TREE_LEVELS) $(TREE_TOP_CELL) $(TREE_TOP_SIZE) $(TREE_PLACE_SHARE) $(TREE_MERGE_ROOTS) $(CTS_OPTIONS) $(CLOCK_GATE_CELL) $(CLOCK_TAP_CELL) $(GATE_TAP_DELAY_PS) \
                  $(GATE_TAP_REACH_UM) $(GATE_TAP_SHARE_UM) $(GATE_TAP_SHARE) $(GATE_TAP_TRUNK_GROUP) $(GATE_TAP_TRUNK_CELL) $(CLOCK_RELAY_CELL) $(LEAF_REACH_UM) $(LEAF_GROUP_UM) $(LONE_SINK_CELL) $(LATCH_REACH_UM) $(LATCH_WIRE_UM) $(CLOCK_SLEW_RELAY_PS) $(DONT_USE)
REPAIR_SETTINGS := $(SETUP_MARGIN_PS) $(HOLD_MARGIN_PS) $(DONT_USE) $(SCAN_BALANCE_CELL) $(SCAN_BALANCE_TOLERANCE_PS)
ROUTE_SETTINGS := $(SIGNAL_TOP_LAYER) $(GRT_ADJUSTMENT) $(REPAIR_SETTINGS) $(ROUTE_HOLD_MARGIN_PS)

SDC_FILES   := $(wildcard constraints/*.sdc)
SCAN_STITCH := $(wildcard flow/scan_stitch.tcl)

.PHONY: platform synth scan floorplan place timing cts-trial picture flow-all bumps check-bumps check-bumps-fault \
        ci-place check-floorplan check-floorplan-fault \
        cts post_cts global_route route extract gds final timing-final picture-final eco views

# ------------------------------------------------------------------------------
# Run-time copy of the Liberty files
# ------------------------------------------------------------------------------

# ABC reads no gzipped Liberty, so the slow and fast views are unpacked here.
platform:
	@mkdir -p $(LIB_COPY) $(FLOW_BUILD)/reports
	@for file in $(foreach corner,SS TT FF,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_$(corner)_nldm_2*.lib*) \
	             $(addprefix $(PLATFORM_DIR)/lib/NLDM/,$(addsuffix .lib,$(MACROS))); do \
	  name=$$(basename $$file .gz); \
	  [ -f $(LIB_COPY)/$$name ] || { case $$file in *.gz) zcat $$file > $(LIB_COPY)/$$name ;; *) cp $$file $(LIB_COPY)/$$name ;; esac; }; \
	done

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

synth: platform
	@$(STAGE) synth "$(RTL_FILES) flow/synth.tcl" "$(SYNTH_SETTINGS)" -- $(YOSYS) flow/synth.tcl

scan: synth
	@$(STAGE) scan "$(FLOW_BUILD)/synth.v flow/scan_replace.tcl flow/platform.tcl" "$(VT_LIST)" -- $(OPENROAD) flow/scan_replace.tcl

floorplan: scan
	@$(STAGE) floorplan "$(FLOW_BUILD)/scan.odb flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/platform.tcl" "$(FLOOR_SETTINGS)" -- $(OPENROAD) flow/floorplan.tcl

place: floorplan
	@$(STAGE) place "$(FLOW_BUILD)/floorplan.odb flow/place.tcl flow/platform.tcl $(SDC_FILES) $(SCAN_STITCH)" "$(PLACE_SETTINGS) $(DONT_USE)" -- $(OPENROAD) flow/place.tcl

# ------------------------------------------------------------------------------
# Clock tree, repair, routing
# ------------------------------------------------------------------------------

cts: place
	@$(STAGE) cts "$(PLACED_ODB) flow/cts.tcl flow/platform.tcl $(SDC_FILES)" "$(CTS_SETTINGS)" -- $(OPENROAD) flow/cts.tcl

# One session per mode, each on the database of the one before.
REPAIR_INPUTS = flow/post_cts.tcl flow/repair_sdc.tcl flow/platform.tcl $(SDC_FILES)
ROUTE_INPUTS  = flow/global_route.tcl flow/repair_sdc.tcl flow/platform.tcl $(SDC_FILES)

post_cts: cts
	@$(STAGE) post_cts_mode_a "$(FLOW_BUILD)/cts.odb $(REPAIR_INPUTS)" "mode_a $(REPAIR_SETTINGS)" -- \
	  env MODE=mode_a REPAIR_IN=$(FLOW_BUILD)/cts.odb REPAIR_OUT=$(FLOW_BUILD)/post_cts_mode_a.odb $(OPENROAD) flow/post_cts.tcl
	@$(STAGE) post_cts_mode_b "$(FLOW_BUILD)/post_cts_mode_a.odb $(REPAIR_INPUTS)" "mode_b $(REPAIR_SETTINGS)" -- \
	  env MODE=mode_b REPAIR_IN=$(FLOW_BUILD)/post_cts_mode_a.odb REPAIR_OUT=$(FLOW_BUILD)/post_cts_mode_b.odb $(OPENROAD) flow/post_cts.tcl
	@$(STAGE) post_cts_scan_shift "$(FLOW_BUILD)/post_cts_mode_b.odb $(REPAIR_INPUTS)" "scan_shift $(REPAIR_SETTINGS)" -- \
	  env MODE=scan_shift REPAIR_IN=$(FLOW_BUILD)/post_cts_mode_b.odb REPAIR_OUT=$(FLOW_BUILD)/post_cts.odb $(OPENROAD) flow/post_cts.tcl

global_route: post_cts
	@$(STAGE) global_route_mode_a "$(FLOW_BUILD)/post_cts.odb $(ROUTE_INPUTS)" "mode_a $(ROUTE_SETTINGS)" -- \
	  env MODE=mode_a ROUTE_IN=$(FLOW_BUILD)/post_cts.odb ROUTE_OUT=$(FLOW_BUILD)/global_route_mode_a.odb $(OPENROAD) flow/global_route.tcl
	@$(STAGE) global_route_mode_b "$(FLOW_BUILD)/global_route_mode_a.odb $(ROUTE_INPUTS)" "mode_b $(ROUTE_SETTINGS)" -- \
	  env MODE=mode_b ROUTE_IN=$(FLOW_BUILD)/global_route_mode_a.odb ROUTE_OUT=$(FLOW_BUILD)/global_route_mode_b.odb $(OPENROAD) flow/global_route.tcl
	@$(STAGE) global_route_scan_shift "$(FLOW_BUILD)/global_route_mode_b.odb $(ROUTE_INPUTS)" "scan_shift $(ROUTE_SETTINGS)" -- \
	  env MODE=scan_shift ROUTE_IN=$(FLOW_BUILD)/global_route_mode_b.odb ROUTE_OUT=$(FLOW_BUILD)/global_route.odb \
	  GUIDES_OUT=$(FLOW_BUILD)/route.guide $(OPENROAD) flow/global_route.tcl

route: global_route
	@$(STAGE) route "$(FLOW_BUILD)/global_route.odb $(FLOW_BUILD)/route.guide flow/route.tcl" "$(SIGNAL_TOP_LAYER)" -- \
	  $(OPENROAD) flow/route.tcl

# ------------------------------------------------------------------------------
# ECO rounds on the routed database, one session per mode
# ------------------------------------------------------------------------------

# Net names are first set apart from instance names. Threshold rounds
# (eco_vt.tcl) then swap cells for their other threshold flavours on the
# parasitics of the routed database, since a swap moves no wire. The rounds
# that inserted or swapped cells and routed again are in eco/, outside the
# flow (eco/README.rst).
#
# Run 10's routed database missed mode_a setup by 66.9 ps at SS on the
# trace_down_ready input, where global route's scan_shift hold repair had
# put a 128 ps delay cell, and scan_shift output hold on apb_ready by 7.4 ps
# at FF. The hold margin covers the 4.7 ps by which sign-off read that output
# hold worse than this session did.
VT_ECO_MODES ?= mode_a scan_shift
export VT_ECO_SETUP_MARGIN_PS := 10
export VT_ECO_HOLD_MARGIN_PS  := 12
export VT_ECO_MAX_SWAPS       := 200
# Slew target of the threshold rounds at either corner, 10 ps under the
# libraries' 320 ps (run 19 failed sign-off at SS with four pins up to 329.4 ps).
export VT_ECO_SLEW_PS         := 310
VT_ECO_INPUTS = flow/eco_vt.tcl flow/platform.tcl $(SDC_FILES)
VT_ECO_SETTINGS = $(VT_ECO_SETUP_MARGIN_PS) $(VT_ECO_HOLD_MARGIN_PS) $(VT_ECO_MAX_SWAPS) $(VT_ECO_SLEW_PS) $(DONT_USE)

eco: route
	@$(STAGE) names "$(FLOW_BUILD)/filled.odb flow/names.tcl" "" -- $(OPENROAD_ONE) flow/names.tcl
	@previous=$(FLOW_BUILD)/named; \
	if [ -n "$(VT_ECO_MODES)" ]; then \
	  $(STAGE) extract_$$(basename $$previous) "$$previous.odb flow/extract.tcl" "" -- \
	    env EXTRACT_DB=$$previous.odb SPEF_OUT=$$previous.spef $(OPENROAD) flow/extract.tcl || exit 1; \
	fi; \
	spef=$$previous.spef; \
	for mode in $(VT_ECO_MODES); do \
	  $(STAGE) eco_vt_$$mode "$$previous.odb $$spef $(VT_ECO_INPUTS)" "$$mode $(VT_ECO_SETTINGS)" -- \
	    env ECO_MODE=$$mode ECO_IN=$$previous ECO_SPEF=$$spef ECO_OUT=$(FLOW_BUILD)/eco_vt_$$mode $(OPENROAD) flow/eco_vt.tcl || exit 1; \
	  previous=$(FLOW_BUILD)/eco_vt_$$mode; \
	done; \
	for kind in odb def v; do cmp -s $$previous.$$kind $(FLOW_BUILD)/final.$$kind || cp $$previous.$$kind $(FLOW_BUILD)/final.$$kind; done

extract: eco
	@$(STAGE) extract "$(FLOW_BUILD)/final.odb flow/extract.tcl" "" -- \
	  env EXTRACT_DB=$(FLOW_BUILD)/final.odb SPEF_OUT=$(FLOW_BUILD)/final.spef $(OPENROAD) flow/extract.tcl

gds: eco
	@$(STAGE) gds "$(FLOW_BUILD)/final.def flow/gds.py" "" -- klayout -zz -r flow/gds.py

final: eco gds extract

picture-final: eco
	@$(STAGE) picture_final_boxes "$(FLOW_BUILD)/final.odb flow/layout_boxes.tcl" "" -- $(OPENROAD_ONE) flow/layout_boxes.tcl
	@$(STAGE) picture_final "$(FLOW_BUILD)/reports/final_boxes.txt flow/layout_picture.py" "" -- \
	  env PICTURE=$(FLOW_BUILD)/reports/final.png klayout -zz -r flow/layout_picture.py

# ------------------------------------------------------------------------------
# Timing of the routed database, one session per mode and corner
# ------------------------------------------------------------------------------

# TT is timed for the clock pin slew alone.
FINAL_RUNS   := mode_a:SS mode_a:FF mode_a:TT mode_b:SS mode_b:FF mode_b:TT scan_shift:SS scan_shift:FF
FINAL_TIMING := $(FLOW_BUILD)/final_timing

timing-final: extract
	@printf '%s\n' $(FINAL_RUNS) | tr ':' ' ' | xargs -P 4 -n 2 sh -c \
	  '$(STAGE) final_$$0_$$1 "$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.spef $(TIMING_INPUTS)" "final $$0 $$1" -- \
	   env MODE=$$0 CORNER=$$1 TIMING_DB=$(FLOW_BUILD)/final.odb SPEF=$(FLOW_BUILD)/final.spef CLOCK_TREE=1 \
	   FLOW_BUILD=$(FINAL_TIMING) $(OPENROAD_ONE) flow/timing.tcl'
	@cat $(FINAL_TIMING)/reports/timing_*.summary.txt

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

VIEWS_DIR   := $(BUILD)/views
VIEW_RUNS   := mode_a:SS mode_a:TT mode_a:FF mode_b:SS mode_b:TT mode_b:FF scan_shift:SS scan_shift:TT scan_shift:FF
VIEW_JOBS   ?= 3
VIEW_INPUTS  = $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.spef flow/views.tcl flow/platform.tcl $(SDC_FILES)
export VIEWS_DIR

# The stage stamps hash each input under its path, so a final database
# copied into another FLOW_BUILD would rebuild the layout. VIEWS_AFTER= writes
# the views from the final files as they stand.
VIEWS_AFTER ?= final extract

# One session per mode and corner, each with a single corner loaded: with
# several corners, the fast model would get the slow clock-to-output. Each
# SDC session writes the boundary SDC and the constraints of the model
# session under $(FLOW_BUILD)/views, and those at SS the block SDC.
views: $(VIEWS_AFTER)
	@mkdir -p $(VIEWS_DIR)
	@test -f $(VIEWS_DIR)/$(TOP).lef || rm -f $(FLOW_BUILD)/stamps/view_lef.sha256
	@for run in $(VIEW_RUNS); do mode=$${run%:*}; corner=$${run#*:}; \
	  test -f $(VIEWS_DIR)/$(TOP)_$${corner}_$$mode.sdc -a -f $(VIEWS_DIR)/$(TOP)_$$mode.sdc \
	    -a -f $(FLOW_BUILD)/views/$(TOP)_$${corner}_$$mode.sdc || \
	    rm -f $(FLOW_BUILD)/stamps/view_sdc_$${mode}_$$corner.sha256; \
	  test -f $(VIEWS_DIR)/$(TOP)_$${corner}_$$mode.lib || rm -f $(FLOW_BUILD)/stamps/view_liberty_$${mode}_$$corner.sha256; \
	done
	@$(STAGE) view_lef "$(FLOW_BUILD)/final.odb flow/views.tcl" "lef" -- env VIEW=lef $(OPENROAD_ONE) flow/views.tcl
	@printf '%s\n' $(VIEW_RUNS) | tr ':' ' ' | xargs -P $(VIEW_JOBS) -n 2 sh -c \
	  '$(STAGE) view_sdc_$$0_$$1 "$(VIEW_INPUTS)" "sdc $$0 $$1" -- \
	   env VIEW=sdc MODE=$$0 CORNER=$$1 $(OPENROAD_ONE) flow/views.tcl'
	@printf '%s\n' $(VIEW_RUNS) | tr ':' ' ' | xargs -P $(VIEW_JOBS) -n 2 sh -c \
	  '$(STAGE) view_liberty_$$0_$$1 "$(VIEW_INPUTS) $(FLOW_BUILD)/views/$(TOP)_$$1_$$0.sdc" "liberty $$0 $$1" -- \
	   env VIEW=liberty MODE=$$0 CORNER=$$1 $(OPENROAD_ONE) flow/views.tcl'
	@cmp -s $(FLOW_BUILD)/final.gds $(VIEWS_DIR)/$(TOP).gds || cp $(FLOW_BUILD)/final.gds $(VIEWS_DIR)/$(TOP).gds
	@cmp -s $(FLOW_BUILD)/final.v $(VIEWS_DIR)/$(TOP).v || cp $(FLOW_BUILD)/final.v $(VIEWS_DIR)/$(TOP).v
	@{ echo "// $(TOP).spef : OpenRCX extraction of the final database with the kit's one rule set"; \
	   echo "// The same parasitics serve the SS, TT and FF corners."; \
	   cat $(FLOW_BUILD)/final.spef; } > $(VIEWS_DIR)/$(TOP).spef.new
	@cmp -s $(VIEWS_DIR)/$(TOP).spef.new $(VIEWS_DIR)/$(TOP).spef && rm $(VIEWS_DIR)/$(TOP).spef.new || mv $(VIEWS_DIR)/$(TOP).spef.new $(VIEWS_DIR)/$(TOP).spef
	@ls -l $(VIEWS_DIR)

# ------------------------------------------------------------------------------
# Check of the hand-off views
# ------------------------------------------------------------------------------

CHECK_VIEWS_DIR := $(BUILD)/check_views
CHECK_VIEW_RUNS := mode_a:SS mode_a:FF mode_b:SS mode_b:FF scan_shift:SS scan_shift:FF
CHECK_VIEWS      = env CHECK_DIR=$(CHECK_VIEWS_DIR) CHECK_RUNS="$(CHECK_VIEW_RUNS)"
CHECK_STAGE      = flow/stage.sh $(CHECK_VIEWS_DIR)
CHECK_INPUTS     = $(FLOW_BUILD)/final.odb $(VIEWS_DIR)/$(TOP).spef scripts/check_views.tcl flow/platform.tcl $(SDC_FILES)
BLOCK_INPUTS     = $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).spef scripts/check_views.tcl

.PHONY: check-views check-views-data check-views-fault check-cones check-cones-fault

# The flat block is timed from the final database with the view's SPEF and
# the design SDC. The block SDC of each mode is read back at SS on the
# netlist view, and each boundary SDC with its model, in fresh OpenSTA
# sessions that hold nothing but the views and kit Liberty. A warning while
# an SDC is read fails the check, since it means that the SDC names
# something outside them, and so does any warning in a model session.
check-views: check-views-data
	@$(CHECK_VIEWS) CHECK=compare tclsh scripts/check_views.tcl

check-views-data: views
	@mkdir -p $(CHECK_VIEWS_DIR)
	@$(CHECK_STAGE) check_views_database "$(FLOW_BUILD)/final.odb scripts/check_views.tcl" "" -- \
	  $(CHECK_VIEWS) CHECK=database $(OPENROAD_ONE) scripts/check_views.tcl
	@printf '%s\n' $(CHECK_VIEW_RUNS) | tr ':' ' ' | xargs -P $(VIEW_JOBS) -n 2 sh -c \
	  '$(CHECK_STAGE) check_views_flat_$$0_$$1 "$(CHECK_INPUTS)" "$$0 $$1" -- \
	   $(CHECK_VIEWS) CHECK=flat MODE=$$0 CORNER=$$1 $(OPENROAD_ONE) scripts/check_views.tcl'
	@printf '%s\n' $(CI_MODES) | xargs -P $(VIEW_JOBS) -n 1 sh -c \
	  '$(CHECK_STAGE) check_views_block_$$0 "$(BLOCK_INPUTS) $(VIEWS_DIR)/$(TOP)_$$0.sdc" "$$0" -- \
	   $(CHECK_VIEWS) CHECK=block MODE=$$0 sta -no_init -no_splash -exit scripts/check_views.tcl'
	@for run in $(CHECK_VIEW_RUNS); do \
	  mode=$${run%:*}; corner=$${run#*:}; log=$(CHECK_VIEWS_DIR)/model_$${mode}_$$corner.log; \
	  $(CHECK_VIEWS) CHECK=model MODE=$$mode CORNER=$$corner sta -no_init -no_splash -exit scripts/check_views.tcl > $$log 2>&1 || \
	    { echo "check-views: model session $$mode $$corner failed"; tail -5 $$log; exit 1; }; \
	  if grep -E 'Warning|Error' $$log; then echo "check-views: FAIL, model session $$mode $$corner, see $$log"; exit 1; fi; \
	done

# The check must fail on a copy of the LEF with one pin moved by 1 um, and on
# a copy of the SS scan_shift model whose scan_out[7] clock-to-output arcs are
# 10 ps early, read back in a model session of its own. It runs on the
# sessions' results whether or not the comparison of the real views passes,
# and scan_out[7] must pass that comparison, or the fault shows nothing.
check-views-fault: check-views-data
	@$(CHECK_VIEWS) CHECK=compare tclsh scripts/check_views.tcl > $(CHECK_VIEWS_DIR)/compare.log 2>&1 || true
	@if grep -q 'FAIL  scan_shift SS: scan_out\[7\] ' $(CHECK_VIEWS_DIR)/compare.log; then \
	  echo "check-views-fault: scan_out[7] fails without the fault, so the fault shows nothing"; exit 1; \
	fi
	@mkdir -p $(CHECK_VIEWS_DIR)/fault
	@awk '$$1 == "PIN" && $$2 == "trace_up_valid" { inside = 1 } \
	      inside && $$1 == "RECT" && !moved { $$3 += 1.0; $$5 += 1.0; moved = 1 } \
	      $$1 == "END" && $$2 == "trace_up_valid" { inside = 0 } { print }' \
	  $(VIEWS_DIR)/$(TOP).lef > $(CHECK_VIEWS_DIR)/fault/$(TOP).lef
	@if $(CHECK_VIEWS) CHECK=compare VIEWS_LEF=$(CHECK_VIEWS_DIR)/fault/$(TOP).lef tclsh scripts/check_views.tcl \
	    > $(CHECK_VIEWS_DIR)/fault/check.log 2>&1; then \
	  echo "check_views passed a LEF with trace_up_valid moved"; exit 1; \
	fi
	@grep -q 'FAIL  pin trace_up_valid' $(CHECK_VIEWS_DIR)/fault/check.log || \
	  { echo "check_views failed for another reason"; cat $(CHECK_VIEWS_DIR)/fault/check.log; exit 1; }
	@grep 'FAIL  pin trace_up_valid' $(CHECK_VIEWS_DIR)/fault/check.log
	@echo "check_views failed on the LEF with trace_up_valid moved by 1 um, as it must"
	@rm -rf $(CHECK_VIEWS_DIR)/fault/views $(CHECK_VIEWS_DIR)/fault/work
	@mkdir -p $(CHECK_VIEWS_DIR)/fault/views $(CHECK_VIEWS_DIR)/fault/work
	@for file in $(VIEWS_DIR)/*; do ln -s $$(readlink -f $$file) $(CHECK_VIEWS_DIR)/fault/views/; done
	@cp $(CHECK_VIEWS_DIR)/*.txt $(CHECK_VIEWS_DIR)/fault/work/
	@rm $(CHECK_VIEWS_DIR)/fault/views/$(TOP)_SS_scan_shift.lib
	@awk '/pin\("scan_out\[7\]"\)/ { inside = 1 } inside && /^ *pin\("scan_out\[6\]"\)/ { inside = 0 } \
	      inside && /^ *cell_(rise|fall)/ { table = 1 } \
	      table && /^ *values\(/ { match($$0, /"[^"]*"/); n = split(substr($$0, RSTART + 1, RLENGTH - 2), v, ","); \
	        line = ""; for (i = 1; i <= n; i++) line = line (i > 1 ? "," : "") sprintf("%.5f", v[i] - 10.0); \
	        sub(/"[^"]*"/, "\"" line "\""); table = 0 } { print }' \
	  $(VIEWS_DIR)/$(TOP)_SS_scan_shift.lib > $(CHECK_VIEWS_DIR)/fault/views/$(TOP)_SS_scan_shift.lib
	@cmp -s $(VIEWS_DIR)/$(TOP)_SS_scan_shift.lib $(CHECK_VIEWS_DIR)/fault/views/$(TOP)_SS_scan_shift.lib && \
	  { echo "check-views-fault: the scan_out[7] arcs were not changed"; exit 1; } || true
	@env VIEWS_DIR=$(CHECK_VIEWS_DIR)/fault/views CHECK_DIR=$(CHECK_VIEWS_DIR)/fault/work CHECK=model MODE=scan_shift CORNER=SS \
	  sta -no_init -no_splash -exit scripts/check_views.tcl > $(CHECK_VIEWS_DIR)/fault/model.log 2>&1 || \
	  { echo "check-views-fault: model session failed"; tail -5 $(CHECK_VIEWS_DIR)/fault/model.log; exit 1; }
	@if env VIEWS_DIR=$(CHECK_VIEWS_DIR)/fault/views $(CHECK_VIEWS) CHECK_DIR=$(CHECK_VIEWS_DIR)/fault/work CHECK=compare \
	    tclsh scripts/check_views.tcl > $(CHECK_VIEWS_DIR)/fault/slack.log 2>&1; then \
	  echo "check_views passed a model with the scan_out[7] arcs 10 ps early"; exit 1; \
	fi
	@grep -q 'FAIL  scan_shift SS: scan_out\[7\] max' $(CHECK_VIEWS_DIR)/fault/slack.log || \
	  { echo "check_views failed for another reason"; cat $(CHECK_VIEWS_DIR)/fault/slack.log; exit 1; }
	@grep 'FAIL  scan_shift SS: scan_out\[7\] max' $(CHECK_VIEWS_DIR)/fault/slack.log
	@echo "check_views failed on the SS scan_shift model with the scan_out[7] arcs 10 ps early, as it must"

# ------------------------------------------------------------------------------
# Next-state cones that the sign-off proof leaves undecided
# ------------------------------------------------------------------------------

# The CRC verdicts are wide XOR trees compared with a constant. The structural
# comparison stands in where the sign-off equivalence proof runs out of budget.
CONE_REGISTERS := '\u_down.u_crc.verdict_pass$$_DFF_P_' '\u_up.u_crc.verdict_pass$$_DFF_P_'
CONE_DIR       := $(BUILD)/check_cones

check-cones: eco
	@python3 scripts/check_cones.py $(FLOW_BUILD)/synth.v $(FLOW_BUILD)/final.v $(CONE_REGISTERS)

check-cones-fault: eco
	@mkdir -p $(CONE_DIR)
	@python3 scripts/break_cones.py $(FLOW_BUILD)/final.v $(CONE_DIR)/final.v $(CONE_REGISTERS)
	@if python3 scripts/check_cones.py $(FLOW_BUILD)/synth.v $(CONE_DIR)/final.v $(CONE_REGISTERS) \
	    > $(CONE_DIR)/check.log 2>&1; then \
	  echo "check_cones passed a netlist with two D inputs swapped"; exit 1; \
	fi
	@grep -q 'comes from another source' $(CONE_DIR)/check.log || \
	  { echo "check_cones failed for another reason"; cat $(CONE_DIR)/check.log; exit 1; }
	@cat $(CONE_DIR)/check.log
	@echo "check_cones failed on the netlist with two D inputs swapped, as it must"

# ------------------------------------------------------------------------------
# Clock stages
# ------------------------------------------------------------------------------

# The core_clk arrival at every register clock pin at SS in mode_a and mode_b,
# one line a pin, on the tree-stage database (placement estimates) or, with
# CLOCK_ARRIVALS_DB=final, on the final database with its extraction. A probe
# for the record, not a check.
CLOCK_ARRIVALS_DIR := $(BUILD)/clock_arrivals
CLOCK_ARRIVALS_DB  ?= cts

.PHONY: clock-arrivals
clock-arrivals:
	@test -e $(FLOW_BUILD)/$(CLOCK_ARRIVALS_DB).odb || { echo "clock-arrivals: $(FLOW_BUILD)/$(CLOCK_ARRIVALS_DB).odb does not exist"; exit 1; }
	@mkdir -p $(CLOCK_ARRIVALS_DIR)
	@for mode in mode_a mode_b; do \
	  spef=; if [ "$(CLOCK_ARRIVALS_DB)" = final ]; then spef=$(FLOW_BUILD)/final.spef; fi; \
	  env MODE=$$mode CORNER=SS CLOCK_DB=$(FLOW_BUILD)/$(CLOCK_ARRIVALS_DB).odb CLOCK_SPEF=$$spef \
	    ARRIVALS_OUT=$(CLOCK_ARRIVALS_DIR)/$(CLOCK_ARRIVALS_DB)_$$mode.txt $(OPENROAD_ONE) scripts/clock_arrivals.tcl \
	    > $(CLOCK_ARRIVALS_DIR)/$(CLOCK_ARRIVALS_DB)_$$mode.log 2>&1 || { tail -5 $(CLOCK_ARRIVALS_DIR)/$(CLOCK_ARRIVALS_DB)_$$mode.log; exit 1; }; \
	  awk -v mode=$$mode '$$3 !~ /^fakeram/ && $$3 !~ /^DLL/ { if (n++ == 0 || $$1 < low) low = $$1; if ($$1 > high) high = $$1 } \
	    $$3 ~ /^DLL/ { if ($$1 > latch) latch = $$1 } \
	    END { if (!n) { print "clock-arrivals: no register in " mode; exit 1 } \
	          printf "clock-arrivals: %s SS, flops %.1f to %.1f ps, skew %.1f ps, latest lockup latch %.1f ps\n", mode, low, high, high - low, latch }' \
	    $(CLOCK_ARRIVALS_DIR)/$(CLOCK_ARRIVALS_DB)_$$mode.txt || exit 1; \
	done

# The core_clk path from the port to the latest register and the nets from
# the rate mux to the top buffers, stage by stage, on the final database with
# its extraction at SS in each functional mode, with the extracted R and C of
# those nets. CLOCK_STAGES_ARCS=clock reads the rate mux without its enable
# arcs. A probe for the record, not a check.
CLOCK_STAGES_DIR  := $(BUILD)/clock_stages
CLOCK_STAGES_ARCS ?= all

.PHONY: clock-stages
clock-stages: extract
	@mkdir -p $(CLOCK_STAGES_DIR)
	@printf '%s\n' mode_a mode_b | xargs -P 2 -n 1 sh -c 'env MODE=$$0 CORNER=SS MUX_ARCS=$(CLOCK_STAGES_ARCS) CLOCK_DB=$(FLOW_BUILD)/final.odb \
	  CLOCK_SPEF=$(FLOW_BUILD)/final.spef STAGES_OUT=$(CLOCK_STAGES_DIR)/$$0_SS.txt $(OPENROAD_ONE) scripts/clock_stages.tcl \
	  > $(CLOCK_STAGES_DIR)/$$0_SS.log 2>&1 || { echo "clock-stages: $$0 failed"; tail -5 $(CLOCK_STAGES_DIR)/$$0_SS.log; exit 255; }'
	@python3 scripts/spef_rc.py $(FLOW_BUILD)/final.spef $(CLOCK_STAGES_DIR)/mode_a_SS.txt.nets > $(CLOCK_STAGES_DIR)/nets_rc.txt
	@cat $(CLOCK_STAGES_DIR)/mode_a_SS.txt $(CLOCK_STAGES_DIR)/mode_b_SS.txt $(CLOCK_STAGES_DIR)/nets_rc.txt

# ------------------------------------------------------------------------------
# Rate mux cell sweep
# ------------------------------------------------------------------------------

# The core_clk distortion at the rate mux output for other cells at the clk_a
# port buffer, u_gate_a and u_join, read on the final database with its
# extraction at SS and FF, in sessions of one thread, one port buffer size
# each. The summary lists the best choices and counts those within the 0.04 ps
# that the mode-switch limit of 444.4 ps leaves of half a clk_a period. It is
# a probe for the record, not a check, and changes nothing in the database.
RATE_MUX_DIR        := $(BUILD)/rate_mux
RATE_MUX_PORT_SIZES := BUFx2 BUFx3 BUFx4 BUFx4f
RATE_MUX_NAND_CELLS := $(foreach size,xp33 x1 x2,$(foreach vt,L R SL,NAND3$(size)_ASAP7_75t_$(vt)))
RATE_MUX_TRUNK      := BUFx24_ASAP7_75t_SL
RATE_MUX_JOBS       ?= 8

.PHONY: rate-mux-sweep
rate-mux-sweep: eco extract
	@mkdir -p $(RATE_MUX_DIR)
	@for corner in SS FF; do for size in $(RATE_MUX_PORT_SIZES); do echo $$corner $$size; done; done | \
	  xargs -P $(RATE_MUX_JOBS) -n 2 sh -c 'env CORNER=$$0 SWEEP_DB=$(FLOW_BUILD)/final.odb SWEEP_SPEF=$(FLOW_BUILD)/final.spef \
	    PORT_CELLS="$$1_ASAP7_75t_L $$1_ASAP7_75t_R $$1_ASAP7_75t_SL" NAND_CELLS="$(RATE_MUX_NAND_CELLS)" \
	    TRUNK_CELLS="$(RATE_MUX_TRUNK)" $(OPENROAD_ONE) scripts/rate_mux_sweep.tcl > $(RATE_MUX_DIR)/$$0_$$1.log 2>&1 \
	    || { echo "rate-mux-sweep: $$0 $$1 failed"; tail -5 $(RATE_MUX_DIR)/$$0_$$1.log; exit 255; }'
	@python3 scripts/rate_mux_sweep.py 0.04 $(foreach size,$(RATE_MUX_PORT_SIZES),$(RATE_MUX_DIR)/SS_$(size).log) \
	  -- $(foreach size,$(RATE_MUX_PORT_SIZES),$(RATE_MUX_DIR)/FF_$(size).log) | tee $(RATE_MUX_DIR)/summary.txt

# Port order along each edge, included by the integration notes.
.PHONY: pin-order
PIN_ORDER_RST ?= doc/pin_order.rst

pin-order: eco
	@env PIN_ORDER_DB=$(FLOW_BUILD)/final.odb PIN_ORDER_RST=$(PIN_ORDER_RST) $(OPENROAD_ONE) scripts/pin_order.tcl

# ------------------------------------------------------------------------------
# Timing at placement, one session per mode and corner
# ------------------------------------------------------------------------------

TIMING_RUNS   := mode_a:SS mode_a:FF mode_b:SS mode_b:FF scan_shift:SS scan_shift:FF
TIMING_INPUTS  = flow/timing.tcl flow/platform.tcl $(SDC_FILES)
OPENROAD_ONE   = openroad -no_init -no_splash -exit -threads 1

# Four sessions run side by side, one thread each.
timing: place
	@printf '%s\n' $(TIMING_RUNS) | tr ':' ' ' | xargs -P 4 -n 2 sh -c \
	  '$(STAGE) timing_$$0_$$1 "$(FLOW_BUILD)/placed.odb $(TIMING_INPUTS)" "$$0 $$1" -- \
	   env MODE=$$0 CORNER=$$1 TIMING_DB=$(FLOW_BUILD)/placed.odb CLOCK_TREE=0 $(OPENROAD_ONE) flow/timing.tcl'
	@cat $(FLOW_BUILD)/reports/timing_*_SS.summary.txt $(FLOW_BUILD)/reports/timing_*_FF.summary.txt

# ------------------------------------------------------------------------------
# Trial clock tree
# ------------------------------------------------------------------------------

export RATE_MUX_OUTPUT := u_rate_mux.u_join/Y

cts-trial: place
	@$(STAGE) cts_trial "$(FLOW_BUILD)/placed.odb flow/cts_trial.tcl flow/platform.tcl $(SDC_FILES)" "$(RATE_MUX_OUTPUT)" -- $(OPENROAD) flow/cts_trial.tcl
	@printf '%s\n' mode_a:SS mode_a:FF mode_b:SS mode_b:FF | tr ':' ' ' | xargs -P 4 -n 2 sh -c \
	  '$(STAGE) tree_$$0_$$1 "$(FLOW_BUILD)/cts_trial.odb $(TIMING_INPUTS)" "tree $$0 $$1" -- \
	   env MODE=$$0 CORNER=$$1 TIMING_DB=$(FLOW_BUILD)/cts_trial.odb CLOCK_TREE=1 FLOW_BUILD=$(FLOW_BUILD)/tree $(OPENROAD_ONE) flow/timing.tcl'

# ------------------------------------------------------------------------------
# Layout picture
# ------------------------------------------------------------------------------

picture: place
	@$(STAGE) picture_def "$(FLOW_BUILD)/placed.odb flow/picture.tcl" "" -- $(OPENROAD_ONE) flow/picture.tcl
	@$(STAGE) picture "$(FLOW_BUILD)/placed.def $(FLOW_BUILD)/placed_macros.txt flow/picture.py" "" -- klayout -zz -r flow/picture.py

# ------------------------------------------------------------------------------
# Bump feed points for sign-off
# ------------------------------------------------------------------------------

bumps: floorplan
	@$(STAGE) bumps "$(FLOW_BUILD)/floorplan.odb flow/bumps.tcl flow/platform.tcl" "" -- $(OPENROAD_ONE) flow/bumps.tcl

# The committed copy in signoff/ must equal the generated one.
BUMPS_TOML := signoff/shispare_la.bumps.toml

check-bumps: bumps
	@cmp $(FLOW_BUILD)/reports/bumps.toml $(BUMPS_TOML) || \
	  { echo "check-bumps: FAIL, $(BUMPS_TOML) differs from $(FLOW_BUILD)/reports/bumps.toml"; exit 1; }
	@echo "check-bumps: PASS"

check-bumps-fault: bumps
	@mkdir -p $(FLOW_BUILD)/broken
	@sed '0,/"M9", /s/"M9", \([0-9]*\)/"M9", 1\1/' $(FLOW_BUILD)/reports/bumps.toml > $(FLOW_BUILD)/broken/bumps.toml
	@if $(MAKE) --no-print-directory check-bumps BUMPS_TOML=$(FLOW_BUILD)/broken/bumps.toml > $(FLOW_BUILD)/broken/bumps.log 2>&1; then \
	  echo "check-bumps passed a moved source point"; exit 1; fi
	@echo "check-bumps failed on a copy with one source point moved, as it must"

flow-all: timing cts-trial picture bumps

# ------------------------------------------------------------------------------
# CI
# ------------------------------------------------------------------------------

CI_MODES := mode_a mode_b scan_shift

# Any OpenSTA warning that a name matched nothing fails the mode too.
ci-place: place
	@status=0; for mode in $(CI_MODES); do \
	  log=$(FLOW_BUILD)/logs/ci_$$mode.log; \
	  env MODE=$$mode CHECK_DB=$(FLOW_BUILD)/placed.odb $(OPENROAD_ONE) flow/ci_checks.tcl > $$log 2>&1 || status=1; \
	  if grep -E 'STA-[0-9]+.*(not found|matched nothing)|^Error' $$log; then echo "FAIL  $$mode: a constraint matches nothing or an error"; status=1; fi; \
	  grep -E '^(FAIL|ci_checks)' $$log; \
	done; exit $$status

check-floorplan: place
	@env FLOORPLAN_DB=$(FLOW_BUILD)/floorplan.odb PLACED_DB=$(FLOW_BUILD)/placed.odb \
	  $(OPENROAD_ONE) scripts/check_floorplan.tcl

# The check must fail on a copy with one shadow bank turned to R180.
check-floorplan-fault: place
	@mkdir -p $(FLOW_BUILD)/broken
	@$(OPENROAD_ONE) -python scripts/break_floorplan.py $(FLOW_BUILD)/placed.odb $(FLOW_BUILD)/broken/placed.odb
	@if env FLOORPLAN_DB=$(FLOW_BUILD)/floorplan.odb PLACED_DB=$(FLOW_BUILD)/broken/placed.odb \
	    $(OPENROAD_ONE) scripts/check_floorplan.tcl > $(FLOW_BUILD)/broken/check.log 2>&1; then \
	  echo "check_floorplan passed a macro turned to R180"; exit 1; \
	fi
	@grep -q 'R180' $(FLOW_BUILD)/broken/check.log || { echo "check_floorplan failed for another reason"; cat $(FLOW_BUILD)/broken/check.log; exit 1; }
	@grep 'R180' $(FLOW_BUILD)/broken/check.log
	@echo "check_floorplan failed on the broken copy, as it must"
