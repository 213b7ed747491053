SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
PYTHON ?= python3

export FLOW_BUILD := build/flow
FILELIST ?= rtl/files.f
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
STAMP := $(PYTHON) flow/stamp.py
STAGE_TIMEOUT := 1800

RTL_SOURCES = $(shell sed -e 's/#.*//' -e 's://.*::' $(FILELIST))
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach tag,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
  $(foreach macro,fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x256,$(PLATFORM_DIR)/lef/$(macro).lef)
LEF_ARGUMENTS := $(foreach lef,$(LEFS),--lef $(lef))
COMMON_TCL := flow/platform.tcl

# synthesis
SLVT_LIMIT := 0.28

# floorplan: the die width is a multiple of the site and of every vertical pitch, so
# abutted copies keep their tracks in step
UTILIZATION := 0.46
ASPECT := 5
# a release may bound the aspect by a window in place of 10% round ASPECT
ASPECT_WINDOW :=
ASPECT_WINDOW_ARGUMENTS = $(if $(ASPECT_WINDOW),--aspect-window $(ASPECT_WINDOW))
WIDTH_STEP := 1.728
MARGIN_X := 1.728
# outline fixed at RTL freeze: 46% utilization at about 5:1 gave this die for the frozen netlist
DIE_SIZE := 321.408 66.420
export ROUTING_LAYERS := M2-M7
export CLOCK_LAYERS := M4-M7

# macros and pins
export MACRO_HALO := 1.08
MACRO_CHANNEL := 4.32
SPINE_MIDDLE := 21.6
PIN_LAYER_VERTICAL := M5
PIN_LAYER_HORIZONTAL := M4
PIN_SPACING := 2
PIN_CORNER := 2.0
# a hand-off pin list whose edge and order of pins a new outline keeps
PIN_ORDER :=

# placement
export SCAN_CHAINS := 16
export PLACE_DENSITY := 0.62
export CHAIN_STRIP := 4.32
export CHAIN_HEIGHT := 16.2

# clock tree: LVT buffers, wires priced on M5, where the trunk runs
export CLOCK_WIRE_LAYER := M5
export CLOCK_BUFFERS := BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export CLOCK_ROOT_BUFFER := BUFx16f_ASAP7_75t_L
export CLOCK_MACRO_BUFFER := BUFx12f_ASAP7_75t_L
export MACRO_CLOCK_LEVELS := 2
export CHAIN_CLOCK_BUFFER := BUFx4f_ASAP7_75t_L
export CLOCK_DELAY_BUFFER := BUFx4f_ASAP7_75t_L
export AXI_CLOCK_TOLERANCE := 10
CLOCK_SETTINGS = "clock=$(CLOCK_WIRE_LAYER) $(CLOCK_BUFFERS) $(CLOCK_ROOT_BUFFER) $(CLOCK_MACRO_BUFFER) $(MACRO_CLOCK_LEVELS) $(CHAIN_CLOCK_BUFFER) $(CLOCK_DELAY_BUFFER)" \
  "clock_limits=$(AXI_CLOCK_TOLERANCE) $(CLOCK_TREE_OPTIONS)"

# timing repair at the slow and fast corners
export SETUP_MARGIN := 10
export HOLD_MARGIN := 15
REPAIR_SETTINGS = "margins=$(SETUP_MARGIN) $(HOLD_MARGIN)"

# routing: detailed routing starts only from a global route without overflow and with
# setup and hold within these gates (ps)
export ROUTING_ADJUSTMENT := 0
export ROUTE_SETUP_GATE := 10
export ROUTE_HOLD_GATE := 5
export ROUTE_ITERATIONS := 64
ROUTE_SETTINGS = "routing=$(ROUTING_LAYERS) $(CLOCK_LAYERS) $(ROUTING_ADJUSTMENT)" "gates=$(ROUTE_SETUP_GATE) $(ROUTE_HOLD_GATE)" \
  "iterations=$(ROUTE_ITERATIONS)"

# fill: every row, in fillers of each threshold, and none of them or the taps in the netlist
export FILL_CELLS := $(foreach tag,L R SL,FILLER_ASAP7_75t_$(tag) FILLERxp5_ASAP7_75t_$(tag))
export PHYSICAL_CELLS := FILLER*_ASAP7_75t_* TAPCELL*_ASAP7_75t_*
CELL_GDS := $(foreach tag,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
MACROS := fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x256

# a stage runs its command with a log and a time limit, and adds its time to times.txt
define run_stage
	@mkdir -p $(FLOW_BUILD)/logs
	@echo "== $(1)"
	@start=$$(date +%s%N); \
	if ! timeout $(STAGE_TIMEOUT) $(2) > $(FLOW_BUILD)/logs/$(1).log 2>&1; then \
	  tail -n 30 $(FLOW_BUILD)/logs/$(1).log; echo "$(1) failed, see $(FLOW_BUILD)/logs/$(1).log"; exit 1; \
	fi; \
	printf '%-12s %6.1f s\n' $(1) $$(( ($$(date +%s%N) - start) / 1000000 ))e-3 | tee -a $(FLOW_BUILD)/logs/times.txt
endef

.PHONY: FORCE
FORCE:

# synthesis
$(FLOW_BUILD)/stamps/synth: $(FILELIST) FORCE
	@$(STAMP) $@ $(FILELIST) $(RTL_SOURCES) $(SDC_FILES) tools/synth.tcl "tool=$(SYNTH_VERSION)"

$(FLOW_BUILD)/synth/sdfec.v: $(FLOW_BUILD)/stamps/synth
	@mkdir -p $(FLOW_BUILD)/synth
	$(call run_stage,synth,$(SYNTH) $(FILELIST) constraints/sdfec_func.sdc $(FLOW_BUILD)/synth)

# threshold voltage shares, with SLVT held to its limit
$(FLOW_BUILD)/synth/cells.txt: $(FLOW_BUILD)/synth/sdfec.v flow/cell_report.py
	$(PYTHON) flow/cell_report.py $< --slvt-limit $(SLVT_LIMIT) --report $@.new
	@mv $@.new $@

# cell counts with the major modules kept apart, for the record only
$(FLOW_BUILD)/synth_modules/module_usage.txt: $(FLOW_BUILD)/stamps/synth
	@mkdir -p $(FLOW_BUILD)/synth_modules
	$(call run_stage,synth_modules,$(SYNTH) $(FILELIST) constraints/sdfec_func.sdc $(FLOW_BUILD)/synth_modules modules)

# floorplan
$(FLOW_BUILD)/stamps/floorplan: $(FLOW_BUILD)/synth/sdfec.v FORCE
	@$(STAMP) $@ $< $(SDC_FILES) $(COMMON_TCL) flow/floorplan.tcl flow/outline.py flow/layout.py \
	  "tool=$(LAYOUT_VERSION)" "utilization=$(UTILIZATION)" "aspect=$(ASPECT)" "width_step=$(WIDTH_STEP)" \
	  "margin_x=$(MARGIN_X)" "die=$(DIE_SIZE)" "routing=$(ROUTING_LAYERS) $(CLOCK_LAYERS)"

$(FLOW_BUILD)/floorplan/sdfec.odb: $(FLOW_BUILD)/stamps/floorplan
	@mkdir -p $(FLOW_BUILD)/floorplan
	$(PYTHON) flow/outline.py --netlist $(FLOW_BUILD)/synth/sdfec.v $(LEF_ARGUMENTS) --utilization $(UTILIZATION) \
	  --aspect $(ASPECT) --width-step $(WIDTH_STEP) --margin-x $(MARGIN_X) --die $(DIE_SIZE) --tcl $(FLOW_BUILD)/floorplan/outline.tcl \
	  | tee $(FLOW_BUILD)/floorplan/outline.txt
	$(call run_stage,floorplan,$(LAYOUT) flow/floorplan.tcl)

# macros
$(FLOW_BUILD)/stamps/macros: $(FLOW_BUILD)/floorplan/sdfec.odb FORCE
	@$(STAMP) $@ $< $(COMMON_TCL) flow/macros.tcl flow/place_macros.py flow/layout.py \
	  "halo=$(MACRO_HALO)" "channel=$(MACRO_CHANNEL)" "middle=$(SPINE_MIDDLE)"

$(FLOW_BUILD)/macros/sdfec.odb: $(FLOW_BUILD)/stamps/macros
	@mkdir -p $(FLOW_BUILD)/macros
	$(PYTHON) flow/place_macros.py --def $(FLOW_BUILD)/floorplan/sdfec.def $(LEF_ARGUMENTS) --halo $(MACRO_HALO) \
	  --channel $(MACRO_CHANNEL) --middle $(SPINE_MIDDLE) --tcl $(FLOW_BUILD)/macros/macros.tcl | tee $(FLOW_BUILD)/macros/macros.txt
	$(call run_stage,macros,$(LAYOUT) flow/macros.tcl)

# pins
$(FLOW_BUILD)/stamps/pins: $(FLOW_BUILD)/macros/sdfec.odb FORCE
	@$(STAMP) $@ $< $(COMMON_TCL) flow/pins.tcl flow/place_pins.py flow/layout.py \
	  "layers=$(PIN_LAYER_VERTICAL) $(PIN_LAYER_HORIZONTAL)" "spacing=$(PIN_SPACING)" "corner=$(PIN_CORNER)" "chains=$(SCAN_CHAINS)" \
	  $(if $(PIN_ORDER),$(PIN_ORDER))

$(FLOW_BUILD)/pins/sdfec.odb: $(FLOW_BUILD)/stamps/pins
	@mkdir -p $(FLOW_BUILD)/pins
	$(PYTHON) flow/place_pins.py --def $(FLOW_BUILD)/macros/sdfec.def $(LEF_ARGUMENTS) \
	  --vertical-layer $(PIN_LAYER_VERTICAL) --horizontal-layer $(PIN_LAYER_HORIZONTAL) --spacing $(PIN_SPACING) \
	  --corner $(PIN_CORNER) --chains $(SCAN_CHAINS) $(if $(PIN_ORDER),--keep-order $(PIN_ORDER)) --tcl $(FLOW_BUILD)/pins/pins.tcl \
	  | tee $(FLOW_BUILD)/pins/pins.txt
	$(call run_stage,pins,$(LAYOUT) flow/pins.tcl)

# taps and power grid
$(FLOW_BUILD)/stamps/pdn: $(FLOW_BUILD)/pins/sdfec.odb FORCE
	@$(STAMP) $@ $< $(COMMON_TCL) flow/pdn.tcl "halo=$(MACRO_HALO)"

$(FLOW_BUILD)/pdn/sdfec.odb: $(FLOW_BUILD)/stamps/pdn
	@mkdir -p $(FLOW_BUILD)/pdn
	$(call run_stage,pdn,$(LAYOUT) flow/pdn.tcl)

# scan swap, global placement, scan stitching
$(FLOW_BUILD)/stamps/global: $(FLOW_BUILD)/pdn/sdfec.odb FORCE
	@$(STAMP) $@ $< $(SDC_FILES) $(COMMON_TCL) flow/place_global.tcl flow/scan_swap.tcl flow/regions.tcl \
	  flow/scan_stitch.tcl "chains=$(SCAN_CHAINS)" "density=$(PLACE_DENSITY)" "strip=$(CHAIN_STRIP)" \
	  "height=$(CHAIN_HEIGHT)" "halo=$(MACRO_HALO)"

$(FLOW_BUILD)/global/sdfec.odb: $(FLOW_BUILD)/stamps/global
	@mkdir -p $(FLOW_BUILD)/global
	$(call run_stage,global,$(LAYOUT) flow/place_global.tcl)

# detailed placement
$(FLOW_BUILD)/stamps/detail: $(FLOW_BUILD)/global/sdfec.odb FORCE
	@$(STAMP) $@ $< $(SDC_FILES) $(COMMON_TCL) flow/place_detail.tcl

$(FLOW_BUILD)/place/sdfec.odb: $(FLOW_BUILD)/stamps/detail
	@mkdir -p $(FLOW_BUILD)/place
	$(call run_stage,detail,$(LAYOUT) flow/place_detail.tcl)

$(FLOW_BUILD)/place/cells.txt: $(FLOW_BUILD)/place/sdfec.odb flow/cell_report.py
	$(PYTHON) flow/cell_report.py $(FLOW_BUILD)/place/sdfec.def --slvt-limit $(SLVT_LIMIT) --report $@.new
	@mv $@.new $@

# checks on the placed design: constraints, macros and supplies in the router, targets in Python
$(FLOW_BUILD)/stamps/checks: $(FLOW_BUILD)/place/sdfec.odb FORCE
	@$(STAMP) $@ $< $(FLOW_BUILD)/global/scan_chains.txt $(SDC_FILES) $(COMMON_TCL) flow/checks.tcl \
	  flow/check_floorplan.py flow/layout.py "targets=$(UTILIZATION) $(ASPECT) $(MACRO_HALO) $(CHAIN_STRIP) $(SCAN_CHAINS)" \
	  $(if $(ASPECT_WINDOW),"aspect_window=$(ASPECT_WINDOW)") \
	  "layers=$(ROUTING_LAYERS) $(CLOCK_LAYERS)"

$(FLOW_BUILD)/checks/func.txt $(FLOW_BUILD)/checks/shift.txt: $(FLOW_BUILD)/checks/%.txt: $(FLOW_BUILD)/stamps/checks
	@mkdir -p $(FLOW_BUILD)/checks
	$(call run_stage,check_$*,env CHECK_MODE=$* CHECK_DB=$(FLOW_BUILD)/place/sdfec.odb CHECK_REPORT=$@.new $(LAYOUT) flow/checks.tcl)
	@mv $@.new $@

$(FLOW_BUILD)/checks/floorplan.txt: $(FLOW_BUILD)/stamps/checks
	@mkdir -p $(FLOW_BUILD)/checks
	$(PYTHON) flow/check_floorplan.py --def $(FLOW_BUILD)/place/sdfec.def $(LEF_ARGUMENTS) --netlist $(FLOW_BUILD)/synth/sdfec.v \
	  --chains $(FLOW_BUILD)/global/scan_chains.txt --chain-count $(SCAN_CHAINS) --utilization $(UTILIZATION) --aspect $(ASPECT) $(ASPECT_WINDOW_ARGUMENTS) \
	  --halo $(MACRO_HALO) --chain-strip $(CHAIN_STRIP) --routing-layers $(ROUTING_LAYERS) --clock-layers $(CLOCK_LAYERS) \
	  --top-layer M7 > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@grep -E '^(FAIL|PASS)' $@

# timing, congestion and the picture
# um of track in a square um of M2 to M7, from their pitches (25.9, 27.8, 20.8, 20.8, 15.6, 15.6)
ROUTING_CAPACITY := 126
REPORT_FILES := $(FLOW_BUILD)/reports/summary_func.txt $(FLOW_BUILD)/reports/summary_shift.txt

$(FLOW_BUILD)/stamps/reports: $(FLOW_BUILD)/place/sdfec.odb FORCE
	@$(STAMP) $@ $< $(SDC_FILES) $(COMMON_TCL) flow/reports.tcl flow/picture.tcl flow/congestion_map.py flow/layout.py \
	  "layers=$(ROUTING_LAYERS) $(CLOCK_LAYERS)"

$(FLOW_BUILD)/reports/summary_%.txt: $(FLOW_BUILD)/stamps/reports
	@mkdir -p $(FLOW_BUILD)/reports
	$(call run_stage,report_$*,env REPORT_MODE=$* $(LAYOUT) flow/reports.tcl)

$(FLOW_BUILD)/reports/congestion.png: $(FLOW_BUILD)/reports/summary_func.txt
	$(PYTHON) flow/congestion_map.py --report $(FLOW_BUILD)/reports/congestion.rpt --def $(FLOW_BUILD)/place/sdfec.def \
	  $(LEF_ARGUMENTS) --capacity $(ROUTING_CAPACITY) --png $@

$(FLOW_BUILD)/reports/sdfec.png: $(FLOW_BUILD)/stamps/reports
	@mkdir -p $(FLOW_BUILD)/reports
	$(call run_stage,picture,env PICTURE_DEF=$(FLOW_BUILD)/place/sdfec.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.25 $(PICTURE) flow/picture.tcl)

# clock tree
$(FLOW_BUILD)/stamps/cts: $(FLOW_BUILD)/place/sdfec.odb FORCE
	@$(STAMP) $@ $< $(SDC_FILES) flow/corners.tcl flow/cts.tcl flow/clock_tools.tcl $(CLOCK_SETTINGS) \
	  "layers=$(ROUTING_LAYERS) $(CLOCK_LAYERS)"

$(FLOW_BUILD)/cts/sdfec.odb: $(FLOW_BUILD)/stamps/cts
	@mkdir -p $(FLOW_BUILD)/cts
	$(call run_stage,cts,$(LAYOUT) flow/cts.tcl)

# timing repair
$(FLOW_BUILD)/stamps/repair: $(FLOW_BUILD)/cts/sdfec.odb FORCE
	@$(STAMP) $@ $< $(SDC_FILES) flow/corners.tcl flow/repair.tcl tools/repair_hook.tcl $(REPAIR_SETTINGS) \
	  "clock=$(CLOCK_WIRE_LAYER)"

$(FLOW_BUILD)/repair/sdfec.odb: $(FLOW_BUILD)/stamps/repair
	@mkdir -p $(FLOW_BUILD)/repair
	$(call run_stage,repair,$(LAYOUT) flow/repair.tcl)

$(FLOW_BUILD)/repair/cells.txt: $(FLOW_BUILD)/repair/sdfec.odb flow/cell_report.py
	$(PYTHON) flow/cell_report.py $(FLOW_BUILD)/repair/sdfec.def --slvt-limit $(SLVT_LIMIT) --report $@.new
	@mv $@.new $@

# global route, repair on its wires, and the gate to detailed routing
$(FLOW_BUILD)/stamps/route_global: $(FLOW_BUILD)/repair/sdfec.odb FORCE
	@$(STAMP) $@ $< $(SDC_FILES) flow/corners.tcl flow/route_global.tcl $(REPAIR_SETTINGS) $(ROUTE_SETTINGS) \
	  "clock=$(CLOCK_WIRE_LAYER)"

$(FLOW_BUILD)/route_global/sdfec.odb: $(FLOW_BUILD)/stamps/route_global
	@mkdir -p $(FLOW_BUILD)/route_global
	$(call run_stage,route_global,$(LAYOUT) flow/route_global.tcl)

$(FLOW_BUILD)/reports/route_congestion.png: $(FLOW_BUILD)/route_global/sdfec.odb flow/congestion_map.py
	@mkdir -p $(FLOW_BUILD)/reports
	$(PYTHON) flow/congestion_map.py --report $(FLOW_BUILD)/route_global/congestion.rpt \
	  --def $(FLOW_BUILD)/route_global/sdfec.def $(LEF_ARGUMENTS) --capacity $(ROUTING_CAPACITY) --png $@

# detailed route, repair on extracted wires, and the router's own checks
$(FLOW_BUILD)/stamps/route_detail: $(FLOW_BUILD)/route_global/sdfec.odb FORCE
	@$(STAMP) $@ $< $(SDC_FILES) flow/corners.tcl flow/route_detail.tcl $(REPAIR_SETTINGS) $(ROUTE_SETTINGS)

$(FLOW_BUILD)/route_detail/sdfec.odb: $(FLOW_BUILD)/stamps/route_detail
	@mkdir -p $(FLOW_BUILD)/route_detail
	$(call run_stage,route_detail,$(LAYOUT) flow/route_detail.tcl)

# fill
$(FLOW_BUILD)/stamps/fill: $(FLOW_BUILD)/route_detail/sdfec.odb FORCE
	@$(STAMP) $@ $< flow/corners.tcl flow/fill.tcl "fill=$(FILL_CELLS)"

$(FLOW_BUILD)/fill/sdfec.odb: $(FLOW_BUILD)/stamps/fill
	@mkdir -p $(FLOW_BUILD)/fill
	$(call run_stage,fill,$(LAYOUT) flow/fill.tcl)

# final database, DEF, timing on extracted wires and the netlist
$(FLOW_BUILD)/stamps/final: $(FLOW_BUILD)/fill/sdfec.odb FORCE
	@$(STAMP) $@ $< $(SDC_FILES) flow/corners.tcl flow/final.tcl

$(FLOW_BUILD)/final/sdfec.odb $(FLOW_BUILD)/final/sdfec.def &: $(FLOW_BUILD)/stamps/final
	@mkdir -p $(FLOW_BUILD)/final
	$(call run_stage,final,$(LAYOUT) flow/final.tcl)

$(FLOW_BUILD)/final/cells.txt: $(FLOW_BUILD)/final/sdfec.def flow/cell_report.py
	$(PYTHON) flow/cell_report.py $< --slvt-limit $(SLVT_LIMIT) --report $@.new
	@mv $@.new $@

$(FLOW_BUILD)/final/sdfec.v: $(FLOW_BUILD)/final/sdfec.odb flow/netlist.tcl
	$(call run_stage,netlist,$(LAYOUT) flow/netlist.tcl)

# GDS from the final DEF and the kit's cell layouts; the memories have none and stay black boxes
$(FLOW_BUILD)/final/sdfec.gds: $(FLOW_BUILD)/final/sdfec.def flow/gds.py
	$(call run_stage,gds,$(GDS_PYTHON) flow/gds.py --def $< $(LEF_ARGUMENTS) $(foreach gds,$(CELL_GDS),--cells $(gds)) \
	  $(foreach macro,$(MACROS),--black-box $(macro)) --technology $(PLATFORM_DIR)/KLayout/asap7.lyt --top sdfec --gds $@)

$(FLOW_BUILD)/reports/routed.png: $(FLOW_BUILD)/final/sdfec.def flow/picture.tcl
	@mkdir -p $(FLOW_BUILD)/reports
	$(call run_stage,routed_picture,env PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=0.25 $(PICTURE) flow/picture.tcl)
