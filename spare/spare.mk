# release 2.1: release 2.0 with spare clusters in its base layers. It is laid out by the grade's
# flow from the grade's sources in a folder of its own, with one added step after the first global
# placement (spare/flow/spare_cells.tcl, derived in doc/plan.rst, section "Spare cells (release 2.1)")
SPARE_BUILD := build/spare
SPARE_ROOT := $(SPARE_BUILD)/root
SPARE_VIEWS := views/2.1
SPARE_FLOW := $(abspath $(SPARE_BUILD))

# the folder links to the project as the grade's does, with the grade's files and then the spare
# step's in place of the flow's own; a later folder in a list wins
SPARE_OVERLAYS := constraints=grade/constraints flow=grade/flow,spare/flow scripts=grade/scripts tools=tools/grade
SPARE_OWN := $(filter-out %/__pycache__,$(wildcard grade/constraints/* grade/flow/* grade/scripts/* tools/grade/* spare/flow/*))

# every cell of a cluster carries the prefix; the grid pitch, the reach that decides a grid
# cluster and the search radius for a free place are in um
export SPARE_PREFIX := spare_
export SPARE_GRID := 15
export SPARE_REACH := 11
export SPARE_SEARCH := 12
SPARE_STEP_SETTINGS = "spare=$(SPARE_PREFIX) $(SPARE_GRID) $(SPARE_REACH) $(SPARE_SEARCH)"

# targets of the spare check: the reach from every functional register to the nearest cluster,
# and from each lane's register centre to its cluster, in um
SPARE_CHECK_REACH := 11
SPARE_LANE_REACH := 11

SPARE_MAKE = $(MAKE) --no-print-directory -C $(SPARE_ROOT) GRADE_INNER=1 SPARE_INNER=1 FLOW_BUILD=$(SPARE_FLOW)

ifdef SPARE_INNER

# the global placement stage takes the spare step as one of its inputs
$(FLOW_BUILD)/stamps/spare: FORCE
	@$(STAMP) $@ flow/spare_cells.tcl flow/spare_trial.tcl $(SPARE_STEP_SETTINGS)

$(FLOW_BUILD)/global/sdfec.odb: $(FLOW_BUILD)/stamps/spare

endif

ifndef GRADE_INNER

.PHONY: spare spare-root spare-picture spare-place spare-units spare-route spare-views spare-list spare-flow-ci spare-checks \
  spare-checks-placed spare-check-output-clock spare-check-floorplan spare-netlist-placed

spare-root: $(SPARE_ROOT)/.made

$(SPARE_BUILD)/stamps/root: FORCE
	@$(STAMP) $@ spare/spare.mk grade/grade.mk $(SPARE_OWN) $(filter-out %/__pycache__,$(foreach folder,constraints flow scripts,$(wildcard $(folder)/*))) \
	  $(filter-out tools/grade,$(wildcard tools/*))

$(SPARE_ROOT)/.made: $(SPARE_BUILD)/stamps/root $(GRADE_SOURCE)/files.f
	rm -rf $(SPARE_ROOT)
	@mkdir -p $(SPARE_ROOT)
	for entry in $(filter-out build rtl $(foreach overlay,$(SPARE_OVERLAYS),$(firstword $(subst =, ,$(overlay)))),$(wildcard *)); do \
	  ln -s $(CURDIR)/$$entry $(SPARE_ROOT)/$$entry; \
	done
	ln -s $(abspath $(GRADE_SOURCE))/rtl $(SPARE_ROOT)/rtl
	for overlay in $(SPARE_OVERLAYS); do \
	  folder=$${overlay%%=*}; owners=$${overlay#*=}; \
	  mkdir -p $(SPARE_ROOT)/$$folder; \
	  for file in $$folder/*; do ln -s $(CURDIR)/$$file $(SPARE_ROOT)/$$file; done; \
	  for own in $${owners//,/ }; do \
	    for file in $$(ls -d $$own/* 2> /dev/null); do ln -sfn $(CURDIR)/$$file $(SPARE_ROOT)/$$folder/$$(basename $$file); done; \
	  done; \
	done
	@touch $@

spare-place: spare-root
	$(SPARE_MAKE) $(SPARE_FLOW)/synth/cells.txt $(SPARE_FLOW)/place/cells.txt

# worst setup path into each unit at SS on the placed layout, by the script that times 2.0's
spare-units: spare-place
	@mkdir -p $(SPARE_FLOW)/reports
	cd $(SPARE_ROOT) && env UNIT_DB=$(SPARE_FLOW)/place/sdfec.odb UNIT_OUT=$(SPARE_FLOW)/reports/units.tsv \
	  $(LAYOUT) scripts/unit_paths.tcl > $(SPARE_FLOW)/reports/units.log 2>&1 || { tail -n 20 $(SPARE_FLOW)/reports/units.log; exit 1; }
	column -t -s $$'\t' $(SPARE_FLOW)/reports/units.tsv

spare-reports: spare-root
	$(SPARE_MAKE) reports

spare-route: spare-root
	$(SPARE_MAKE) route

spare: spare-root
	$(SPARE_MAKE) final gds $(SPARE_FLOW)/final/cells.txt

# the spare list of the hand-off, from the final database and the chain list
$(SPARE_BUILD)/handoff/sdfec_spares.csv: $(SPARE_BUILD)/final/sdfec.def $(SPARE_BUILD)/global/scan_chains.txt spare/spare_list.py
	@mkdir -p $(@D)
	$(PYTHON) spare/spare_list.py --def $< $(LEF_ARGUMENTS) --chains $(SPARE_BUILD)/global/scan_chains.txt \
	  --prefix $(SPARE_PREFIX) --out $@.new
	@mv $@.new $@

spare-list: spare $(SPARE_BUILD)/handoff/sdfec_spares.csv

# the spare clusters alone, with the macros, from the final layout
$(SPARE_BUILD)/reports/spares.png: $(SPARE_BUILD)/final/sdfec.def spare/picture.tcl
	@mkdir -p $(@D)
	env PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=0.25 $(PICTURE) spare/picture.tcl > $(SPARE_BUILD)/reports/spares.log 2>&1 \
	  || { tail -n 20 $(SPARE_BUILD)/reports/spares.log; exit 1; }

spare-picture: $(SPARE_BUILD)/reports/spares.png

# hand-off views: the grade's files and the spare list
spare-views: spare spare-list
	$(SPARE_MAKE) $(subst $(FLOW_BUILD)/,$(SPARE_FLOW)/,$(HANDOFF_BUILT))
	@mkdir -p $(SPARE_VIEWS)
	for view in $(notdir $(HANDOFF_VIEWS)) sdfec_spares.csv; do cp $(SPARE_BUILD)/handoff/$$view $(SPARE_VIEWS)/; done

# the floorplan and scan check with the spare targets, on the placed or the final layout
SPARE_CHECK_DEF = $(SPARE_BUILD)/place/sdfec.def
SPARE_CHECK_LIST = $(SPARE_BUILD)/global/spares.txt
SPARE_CHECK_CHAINS = $(SPARE_BUILD)/global/scan_chains.txt
SPARE_CHECK_OPTIONS :=

spare-check-floorplan:
	$(PYTHON) flow/check_floorplan.py --def $(SPARE_CHECK_DEF) $(LEF_ARGUMENTS) --netlist $(SPARE_BUILD)/synth/sdfec.v \
	  --chains $(SPARE_CHECK_CHAINS) --chain-count $(SCAN_CHAINS) --utilization $(UTILIZATION) --aspect $(ASPECT) $(ASPECT_WINDOW_ARGUMENTS) \
	  --halo $(MACRO_HALO) --chain-strip $(CHAIN_STRIP) --routing-layers $(ROUTING_LAYERS) --clock-layers $(CLOCK_LAYERS) \
	  --top-layer M7 --spares $(SPARE_CHECK_LIST) --spare-prefix $(SPARE_PREFIX) --spare-reach $(SPARE_CHECK_REACH) \
	  --spare-lane-reach $(SPARE_LANE_REACH) $(SPARE_CHECK_OPTIONS)

spare-flow-ci: spare-root
	$(SPARE_MAKE) flow-ci
	$(MAKE) --no-print-directory spare-check-floorplan

# the project's own checks on the layout of 2.1, as on the grade's
SPARE_CHECK_BUILD := $(abspath build/checks-spare)
SPARE_CHECKS = $(SPARE_MAKE) CHECK_BUILD=$(SPARE_CHECK_BUILD) CHECK_RTL_ROOT=$(abspath $(GRADE_SOURCE)) \
  CHECK_CHAINS=$(SPARE_FLOW)/global/scan_chains.txt CHECK_START_DEF=$(SPARE_FLOW)/pdn/sdfec.def

spare-netlist-placed: spare-place
	$(SPARE_MAKE) CHECK_BUILD=$(SPARE_CHECK_BUILD) $(SPARE_CHECK_BUILD)/netlist/placed.v

spare-checks-placed: spare-place
	$(SPARE_CHECKS) CHECK_NETLIST=$(SPARE_CHECK_BUILD)/netlist/placed.v CHECK_PLACED_DEF=$(SPARE_FLOW)/place/sdfec.def \
	  CHECK_CELLS_DEF=$(SPARE_FLOW)/place/sdfec.def checks-placed

# finding G1 on 2.1, by the grade's script and limit
spare-check-output-clock: spare-root
	@mkdir -p $(SPARE_CHECK_BUILD)
	status=0; cd $(SPARE_ROOT) && env OUTPUT_DB=$(SPARE_FLOW)/final/sdfec.odb OUTPUT_SPEF=$(SPARE_FLOW)/final/sdfec.spef \
	  OUTPUT_LIMIT_PS=$(GRADE_OUTPUT_CLOCK_PS) $(LAYOUT) scripts/output_clock.tcl > $(SPARE_CHECK_BUILD)/output_clock.log 2>&1 \
	  || status=$$?; grep -E '^(PASS|FAIL) output clock' $(SPARE_CHECK_BUILD)/output_clock.log \
	  || { tail -n 20 $(SPARE_CHECK_BUILD)/output_clock.log; echo "FAIL output clock: cannot run"; exit 1; }; exit $$status

spare-checks: spare-check-output-clock
	$(MAKE) --no-print-directory spare-check-floorplan SPARE_CHECK_DEF=$(SPARE_BUILD)/final/sdfec.def SPARE_CHECK_OPTIONS=--spares-only
	$(SPARE_CHECKS) CHECK_NETLIST=$(SPARE_FLOW)/final/sdfec.v CHECK_PLACED_DEF=$(SPARE_FLOW)/final/sdfec.def \
	  CHECK_CLOCK_DB=$(SPARE_FLOW)/final/sdfec.odb CHECK_CLOCK_SPEF=$(SPARE_FLOW)/final/sdfec.spef \
	  CHECK_CELLS_DEF=$(SPARE_FLOW)/final/sdfec.def LIBERTY_VIEWS=$(abspath $(SPARE_VIEWS)) \
	  LIBERTY_NETLIST=$(SPARE_FLOW)/handoff/sdfec.v LIBERTY_PARASITICS=$(SPARE_FLOW)/handoff \
	  PAIR_BUILD=$(abspath build/pair-spare) PAIR_VIEWS=$(SPARE_FLOW)/handoff PAIR_GDS=$(SPARE_FLOW)/final/sdfec.gds \
	  PAIR_DEF=$(SPARE_FLOW)/final/sdfec.def PAIR_NETLIST=$(SPARE_FLOW)/final/sdfec.v \
	  checks

endif
