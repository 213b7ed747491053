# release 2.2 layout: the edit list on 2.1's routed database, with only the changed nets routed anew
FREEZE_EDITS ?= $(FREEZE_BUILD)/edits/edits.tcl
FREEZE_START := $(SPARE_BUILD)/final
FREEZE_ROOT := $(SPARE_ROOT)
FREEZE_FLOW := $(abspath $(FREEZE_BUILD))
FREEZE_THREADS := 4

# nets routed again beside the changed ones, only where the router finds no access to a pin or
# leaves a violation against their wires: over posterior macro 2 the new wire of _08836_ drops
# to M6 between the held V6 cuts of these two nets, one cut spacing short (runs/18_freeze_eco.rst)
FREEZE_RELEASED_NETS := _08076_ _09928_
FREEZE_SDC := $(sort $(wildcard constraints/*.sdc grade/constraints/*.sdc))
FREEZE_TECH_LEF := $(firstword $(LEFS))

# the GDS may change only on the signal routing layers and the vias between and onto them
FREEZE_GDS_LAYERS := M2,M3,M4,M5,M6,M7,V1,V2,V3,V4,V5,V6

# a cell of 2.1 that the check of the compare script moves by one site
FREEZE_PROBE_CELL := spare_grid055_03

FREEZE_ENV = env FREEZE_BUILD=$(FREEZE_FLOW) FREEZE_THREADS=$(FREEZE_THREADS) \
  FREEZE_START_DB=$(abspath $(FREEZE_START))/sdfec.odb FREEZE_EDITS=$(abspath $(FREEZE_EDITS)) FREEZE_LEFS="$(LEFS)" \
  FREEZE_RELEASED_NETS="$(FREEZE_RELEASED_NETS)"

ifndef GRADE_INNER

# a stage runs with a log and a time limit in 2.1's folder (make spare-root), which holds the grade's constraints
define freeze_stage
	@mkdir -p $(FREEZE_BUILD)/logs
	@echo "== freeze $(1)"
	@start=$$(date +%s%N); \
	if ! (cd $(FREEZE_ROOT) && timeout $(STAGE_TIMEOUT) $(2)) > $(FREEZE_BUILD)/logs/$(1).log 2>&1; then \
	  tail -n 30 $(FREEZE_BUILD)/logs/$(1).log; echo "freeze $(1) failed, see $(FREEZE_BUILD)/logs/$(1).log"; exit 1; \
	fi; \
	printf '%-12s %6.1f s\n' $(1) $$(( ($$(date +%s%N) - start) / 1000000 ))e-3 | tee -a $(FREEZE_BUILD)/logs/times.txt
endef

.PHONY: freeze-layout freeze-compare

freeze-layout: $(FREEZE_BUILD)/final/sdfec.odb $(FREEZE_BUILD)/final/sdfec.v $(FREEZE_BUILD)/final/sdfec.gds \
  $(FREEZE_BUILD)/reports/compare.txt $(FREEZE_BUILD)/reports/compare_probe.txt $(FREEZE_BUILD)/reports/gds_layers.txt

freeze-compare: $(FREEZE_BUILD)/reports/compare.txt $(FREEZE_BUILD)/reports/compare_probe.txt $(FREEZE_BUILD)/reports/gds_layers.txt

# edits on 2.1's database, and the wiring of every changed net taken off
$(FREEZE_BUILD)/stamps/patch: FORCE
	@$(STAMP) $@ $(FREEZE_EDITS) $(FREEZE_START)/sdfec.odb eco/freeze/apply.tcl eco/freeze/patch.tcl flow/corners.tcl \
	  "released=$(FREEZE_RELEASED_NETS)" "threads=$(FREEZE_THREADS)" "tool=$(LAYOUT_VERSION)"

$(FREEZE_BUILD)/eco/sdfec.odb $(FREEZE_BUILD)/eco/sdfec.def $(FREEZE_BUILD)/eco/changed_nets.txt &: $(FREEZE_BUILD)/stamps/patch
	@mkdir -p $(FREEZE_BUILD)/eco
	$(call freeze_stage,patch,$(FREEZE_ENV) $(LAYOUT) eco/freeze/patch.tcl)

# the changed nets routed in a scratch session in which every other net is held
$(FREEZE_BUILD)/stamps/route: $(FREEZE_BUILD)/eco/sdfec.def FORCE
	@$(STAMP) $@ $< $(FREEZE_BUILD)/eco/changed_nets.txt eco/freeze/route.tcl eco/freeze/wires.tcl $(LEFS) \
	  $(ROUTE_SETTINGS) "threads=$(FREEZE_THREADS)" "tool=$(LAYOUT_VERSION)"

$(FREEZE_BUILD)/route/routes.tcl: $(FREEZE_BUILD)/stamps/route
	@mkdir -p $(FREEZE_BUILD)/route
	$(call freeze_stage,route,$(FREEZE_ENV) $(LAYOUT) eco/freeze/route.tcl)

# their wiring put into the patched database, and the rule and antenna checks over the whole layout
$(FREEZE_BUILD)/stamps/route_detail: $(FREEZE_BUILD)/route/routes.tcl FORCE
	@$(STAMP) $@ $< $(FREEZE_BUILD)/eco/sdfec.odb eco/freeze/assemble.tcl eco/freeze/wires.tcl flow/corners.tcl \
	  "threads=$(FREEZE_THREADS)" "tool=$(LAYOUT_VERSION)"

$(FREEZE_BUILD)/route_detail/sdfec.odb: $(FREEZE_BUILD)/stamps/route_detail
	@mkdir -p $(FREEZE_BUILD)/route_detail
	$(call freeze_stage,route_detail,$(FREEZE_ENV) $(LAYOUT) eco/freeze/assemble.tcl)

$(FREEZE_BUILD)/stamps/fill: $(FREEZE_BUILD)/route_detail/sdfec.odb FORCE
	@$(STAMP) $@ $< flow/corners.tcl eco/freeze/fill.tcl "fill=$(FILL_CELLS)" "threads=$(FREEZE_THREADS)"

$(FREEZE_BUILD)/fill/sdfec.odb: $(FREEZE_BUILD)/stamps/fill
	@mkdir -p $(FREEZE_BUILD)/fill
	$(call freeze_stage,fill,$(FREEZE_ENV) $(LAYOUT) eco/freeze/fill.tcl)

# final database, DEF, extracted timing, netlist and GDS, as in the flow
$(FREEZE_BUILD)/stamps/final: $(FREEZE_BUILD)/fill/sdfec.odb FORCE
	@$(STAMP) $@ $< $(FREEZE_SDC) flow/corners.tcl eco/freeze/final.tcl "threads=$(FREEZE_THREADS)"

$(FREEZE_BUILD)/final/sdfec.odb $(FREEZE_BUILD)/final/sdfec.def &: $(FREEZE_BUILD)/stamps/final
	@mkdir -p $(FREEZE_BUILD)/final
	$(call freeze_stage,final,$(FREEZE_ENV) $(LAYOUT) eco/freeze/final.tcl)

$(FREEZE_BUILD)/final/sdfec.v: $(FREEZE_BUILD)/final/sdfec.odb eco/freeze/netlist.tcl
	$(call freeze_stage,netlist,$(FREEZE_ENV) $(LAYOUT) eco/freeze/netlist.tcl)

$(FREEZE_BUILD)/final/sdfec.gds: $(FREEZE_BUILD)/final/sdfec.def flow/gds.py
	$(call freeze_stage,gds,$(GDS_PYTHON) $(CURDIR)/flow/gds.py --def $(FREEZE_FLOW)/final/sdfec.def $(LEF_ARGUMENTS) \
	  $(foreach gds,$(CELL_GDS),--cells $(gds)) $(foreach macro,$(MACROS),--black-box $(macro)) \
	  --technology $(PLATFORM_DIR)/KLayout/asap7.lyt --top sdfec --gds $(FREEZE_FLOW)/final/sdfec.gds)

# 2.1 against 2.2: no cell may differ, and the changed wiring is counted by net and layer
$(FREEZE_BUILD)/reports/compare.txt: $(FREEZE_BUILD)/final/sdfec.def $(FREEZE_START)/sdfec.def eco/freeze/compare.py
	@mkdir -p $(FREEZE_BUILD)/reports
	timeout $(STAGE_TIMEOUT) $(PYTHON) eco/freeze/compare.py --start $(FREEZE_START)/sdfec.def --final $< --lef $(FREEZE_TECH_LEF) --held-wires M1 \
	  > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# the compare script must fail on 2.1 with one cell moved by a site
$(FREEZE_BUILD)/reports/compare_probe.txt: $(FREEZE_START)/sdfec.def eco/freeze/compare.py eco/freeze/move_cell.py
	@mkdir -p $(FREEZE_BUILD)/reports
	$(PYTHON) eco/freeze/move_cell.py --def $< --cell $(FREEZE_PROBE_CELL) --out $(FREEZE_BUILD)/reports/probe.def
	status=0; timeout $(STAGE_TIMEOUT) $(PYTHON) eco/freeze/compare.py --start $< --final $(FREEZE_BUILD)/reports/probe.def --lef $(FREEZE_TECH_LEF) \
	  > $@.new || status=$$?; rm -f $(FREEZE_BUILD)/reports/probe.def; \
	if [ $$status -ne 1 ] || ! grep -q '^cells moved *1: $(FREEZE_PROBE_CELL)$$' $@.new; then \
	  cat $@.new; echo "compare.py did not refuse a moved cell (exit $$status)"; exit 1; \
	fi
	@mv $@.new $@

# the same in the GDS, layer by layer, on merged shapes
$(FREEZE_BUILD)/reports/gds_layers.txt: $(FREEZE_BUILD)/final/sdfec.gds $(FREEZE_START)/sdfec.gds eco/freeze/gds_compare.py
	@mkdir -p $(FREEZE_BUILD)/reports
	$(call freeze_stage,gds_compare,$(GDS_PYTHON) $(CURDIR)/eco/freeze/gds_compare.py --start $(abspath $(FREEZE_START))/sdfec.gds \
	  --final $(FREEZE_FLOW)/final/sdfec.gds --technology $(PLATFORM_DIR)/KLayout/asap7.lyt --allowed $(FREEZE_GDS_LAYERS))
	@cp $(FREEZE_BUILD)/logs/gds_compare.log $@
	@cat $@

endif
