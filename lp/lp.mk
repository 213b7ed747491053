# release 3.0: the grade with its memory clocks gated and FREEZE in its RTL, laid out in full by
# 2.1's flow from a folder of its own (doc/plan.rst, section "Gated memory clocks (release 3.0)")
LP_BUILD := build/lp
LP_SOURCE := $(LP_BUILD)/src
LP_ROOT := $(LP_BUILD)/root
LP_PATCH := lp/memory_clocks.patch
# patches of a later release that builds in these targets, applied after 3.0's (mend/mend.mk)
LP_EXTRA_PATCHES :=
LP_VIEWS := views/3.0
LP_FLOW := $(abspath $(LP_BUILD))
# the release named in the spare list, and the folder of the two abutted copies; release 3.1
# builds in this file's targets with its own folders (compact/compact.mk)
LP_RELEASE := 3.0
LP_PAIR_BUILD := $(abspath build/pair-lp)

# 2.1's overlays, then the gate step and clock step of 3.0; a later folder in a list wins
LP_OVERLAYS := constraints=grade/constraints flow=grade/flow,spare/flow,lp/flow scripts=grade/scripts tools=tools/grade
LP_OWN := $(filter-out %/__pycache__,$(wildcard grade/constraints/* grade/flow/* grade/scripts/* tools/grade/* spare/flow/* lp/flow/*))

# the gate and its clock buffer beside each macro clock pin, and the gate hung one level above
# 2.1's macro buffer
export MACRO_GATE_BUFFER := BUFx12f_ASAP7_75t_L
export MACRO_GATE_LEVELS := 3
export MACRO_GATE_BRANCH_BUFFER := BUFx4f_ASAP7_75t_L
LP_GATE_SETTINGS = "gates=$(MACRO_GATE_BUFFER) $(MACRO_GATE_LEVELS) $(MACRO_GATE_BRANCH_BUFFER) $(SPARE_TOP_UP_MARGIN)"

# clusters added after the timing-driven placement keep every register this much (um) inside the
# reach, for the moves of legalization and repair
export SPARE_TOP_UP_MARGIN := 1

# the setup repair on the routed layout: its target in ps, which allows for the 7 ps by which
# sign-off's extraction read the worst path below the flow's in the first routed layout, and its moves
export ECO_SETUP_TARGET := 12
export ECO_MOVES := unbuffer size swap

LP_MAKE = $(MAKE) --no-print-directory -C $(LP_ROOT) GRADE_INNER=1 SPARE_INNER=1 LP_INNER=1 FLOW_BUILD=$(LP_FLOW)

ifdef LP_INNER

$(FLOW_BUILD)/stamps/gates: FORCE
	@$(STAMP) $@ flow/macro_gates.tcl flow/spare_top_up.tcl $(LP_GATE_SETTINGS)

$(FLOW_BUILD)/global/sdfec.odb: $(FLOW_BUILD)/stamps/gates

$(FLOW_BUILD)/cts/sdfec.odb: $(FLOW_BUILD)/stamps/gates

$(FLOW_BUILD)/stamps/eco: FORCE
	@$(STAMP) $@ "eco=$(ECO_SETUP_TARGET) $(ECO_MOVES) $(ROUTE_ITERATIONS) $(ROUTING_LAYERS) $(CLOCK_LAYERS) $(CLOCK_WIRE_LAYER)"

$(FLOW_BUILD)/fill/sdfec.odb: $(FLOW_BUILD)/stamps/eco

endif

ifndef GRADE_INNER

.PHONY: lp lp-source lp-root lp-place lp-units lp-reports lp-route lp-route-global lp-views lp-list lp-flow-ci lp-checks lp-checks-placed \
  lp-check-output-clock lp-check-floorplan lp-netlist-placed lp-units-test lp-check-liberty-shift

lp-source: $(LP_SOURCE)/files.f

# patched copies of the RTL, the bench and the unit benches: 1.1's change, the grade's, FREEZE,
# then the memory clock gates
$(LP_BUILD)/stamps/source: FORCE
	@$(STAMP) $@ $(ECO_PATCH) $(GRADE_PATCH) $(FREEZE_PATCH) $(LP_PATCH) $(LP_EXTRA_PATCHES) $(RTL_SOURCES) $(FILELIST) tb/sdfec_tb.sv \
	  $(wildcard tests/units/*) $(wildcard lp/units/*) $(wildcard sim/*.v)

$(LP_SOURCE)/files.f: $(LP_BUILD)/stamps/source
	rm -rf $(LP_SOURCE)
	@mkdir -p $(LP_SOURCE)/tests
	cp -r rtl tb sim $(LP_SOURCE)/
	cp -r tests/units $(LP_SOURCE)/tests/
	for patch in $(ECO_PATCH) $(GRADE_PATCH) $(FREEZE_PATCH) $(LP_PATCH) $(LP_EXTRA_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(LP_SOURCE) < $$patch || exit 1; \
	done
	if [ -n "$$(ls lp/units 2> /dev/null)" ]; then cp lp/units/* $(LP_SOURCE)/tests/units/; fi
	sed -e 's#^rtl/#$(LP_SOURCE)/rtl/#' $(LP_SOURCE)/rtl/files.f > $@.new
	@mv $@.new $@

lp-root: $(LP_ROOT)/.made

$(LP_BUILD)/stamps/root: FORCE
	@$(STAMP) $@ lp/lp.mk spare/spare.mk grade/grade.mk $(LP_OWN) \
	  $(filter-out %/__pycache__,$(foreach folder,constraints flow scripts,$(wildcard $(folder)/*))) \
	  $(filter-out tools/grade,$(wildcard tools/*))

$(LP_ROOT)/.made: $(LP_BUILD)/stamps/root $(LP_SOURCE)/files.f
	rm -rf $(LP_ROOT)
	@mkdir -p $(LP_ROOT)
	for entry in $(filter-out build rtl $(foreach overlay,$(LP_OVERLAYS),$(firstword $(subst =, ,$(overlay)))),$(wildcard *)); do \
	  ln -s $(CURDIR)/$$entry $(LP_ROOT)/$$entry; \
	done
	ln -s $(abspath $(LP_SOURCE))/rtl $(LP_ROOT)/rtl
	for overlay in $(LP_OVERLAYS); do \
	  folder=$${overlay%%=*}; owners=$${overlay#*=}; \
	  mkdir -p $(LP_ROOT)/$$folder; \
	  for file in $$folder/*; do ln -s $(CURDIR)/$$file $(LP_ROOT)/$$file; done; \
	  for own in $${owners//,/ }; do \
	    for file in $$(ls -d $$own/* 2> /dev/null); do ln -sfn $(CURDIR)/$$file $(LP_ROOT)/$$folder/$$(basename $$file); done; \
	  done; \
	done
	@touch $@

lp-place: lp-root
	$(LP_MAKE) $(LP_FLOW)/synth/cells.txt $(LP_FLOW)/place/cells.txt

# worst setup path into each unit at SS on the placed layout, by the script that times 2.1's
lp-units: lp-place
	@mkdir -p $(LP_FLOW)/reports
	cd $(LP_ROOT) && env UNIT_DB=$(LP_FLOW)/place/sdfec.odb UNIT_OUT=$(LP_FLOW)/reports/units.tsv \
	  $(LAYOUT) scripts/unit_paths.tcl > $(LP_FLOW)/reports/units.log 2>&1 || { tail -n 20 $(LP_FLOW)/reports/units.log; exit 1; }
	column -t -s $$'\t' $(LP_FLOW)/reports/units.tsv

lp-reports: lp-root
	$(LP_MAKE) reports

lp-route: lp-root
	$(LP_MAKE) route

# through global route, with the congestion map, for a trial judged before detailed routing
lp-route-global: lp-root
	$(LP_MAKE) reports $(LP_FLOW)/route_global/sdfec.odb $(LP_FLOW)/reports/route_congestion.png

lp: lp-root
	$(LP_MAKE) final gds $(LP_FLOW)/final/cells.txt

# the spare list of the hand-off, as 2.1's
$(LP_BUILD)/handoff/sdfec_spares.csv: $(LP_BUILD)/final/sdfec.def $(LP_BUILD)/global/scan_chains.txt spare/spare_list.py
	@mkdir -p $(@D)
	$(PYTHON) spare/spare_list.py --def $< $(LEF_ARGUMENTS) --chains $(LP_BUILD)/global/scan_chains.txt \
	  --prefix $(SPARE_PREFIX) --release $(LP_RELEASE) --out $@.new
	@mv $@.new $@

lp-list: lp $(LP_BUILD)/handoff/sdfec_spares.csv

lp-views: lp lp-list
	$(LP_MAKE) $(subst $(FLOW_BUILD)/,$(LP_FLOW)/,$(HANDOFF_BUILT) $(HANDOFF_SHIFT_BUILT))
	@mkdir -p $(LP_VIEWS)
	for view in $(notdir $(HANDOFF_VIEWS) $(HANDOFF_SHIFT_BUILT)) sdfec_spares.csv; do cp $(LP_BUILD)/handoff/$$view $(LP_VIEWS)/; done

# the floorplan and scan check with 2.1's spare targets
LP_CHECK_DEF = $(LP_BUILD)/place/sdfec.def
LP_CHECK_OPTIONS :=

lp-check-floorplan:
	$(MAKE) --no-print-directory spare-check-floorplan SPARE_CHECK_DEF=$(LP_CHECK_DEF) SPARE_BUILD=$(LP_BUILD) \
	  SPARE_CHECK_LIST=$(LP_BUILD)/global/spares.txt SPARE_CHECK_CHAINS=$(LP_BUILD)/global/scan_chains.txt \
	  SPARE_CHECK_OPTIONS="$(LP_CHECK_OPTIONS)"

lp-flow-ci: lp-root
	$(LP_MAKE) flow-ci
	$(MAKE) --no-print-directory lp-check-floorplan

LP_CHECK_BUILD := $(abspath build/checks-lp)
LP_CHECKS = $(LP_MAKE) CHECK_BUILD=$(LP_CHECK_BUILD) CHECK_RTL_ROOT=$(abspath $(LP_SOURCE)) \
  CHECK_CHAINS=$(LP_FLOW)/global/scan_chains.txt CHECK_START_DEF=$(LP_FLOW)/pdn/sdfec.def

lp-netlist-placed: lp-place
	$(LP_MAKE) CHECK_BUILD=$(LP_CHECK_BUILD) $(LP_CHECK_BUILD)/netlist/placed.v

lp-checks-placed: lp-place
	$(LP_CHECKS) CHECK_NETLIST=$(LP_CHECK_BUILD)/netlist/placed.v CHECK_PLACED_DEF=$(LP_FLOW)/place/sdfec.def \
	  CHECK_CELLS_DEF=$(LP_FLOW)/place/sdfec.def checks-placed

# finding G1 on 3.0, by the grade's script and limit
lp-check-output-clock: lp-root
	@mkdir -p $(LP_CHECK_BUILD)
	status=0; cd $(LP_ROOT) && env OUTPUT_DB=$(LP_FLOW)/final/sdfec.odb OUTPUT_SPEF=$(LP_FLOW)/final/sdfec.spef \
	  OUTPUT_LIMIT_PS=$(GRADE_OUTPUT_CLOCK_PS) $(LAYOUT) scripts/output_clock.tcl > $(LP_CHECK_BUILD)/output_clock.log 2>&1 \
	  || status=$$?; grep -E '^(PASS|FAIL) output clock' $(LP_CHECK_BUILD)/output_clock.log \
	  || { tail -n 20 $(LP_CHECK_BUILD)/output_clock.log; echo "FAIL output clock: cannot run"; exit 1; }; exit $$status

lp-checks: lp-check-output-clock
	$(MAKE) --no-print-directory lp-check-floorplan LP_CHECK_DEF=$(LP_BUILD)/final/sdfec.def LP_CHECK_OPTIONS=--spares-only
	$(LP_CHECKS) CHECK_NETLIST=$(LP_FLOW)/final/sdfec.v CHECK_PLACED_DEF=$(LP_FLOW)/final/sdfec.def \
	  CHECK_CLOCK_DB=$(LP_FLOW)/final/sdfec.odb CHECK_CLOCK_SPEF=$(LP_FLOW)/final/sdfec.spef \
	  CHECK_CELLS_DEF=$(LP_FLOW)/final/sdfec.def LIBERTY_VIEWS=$(abspath $(LP_VIEWS)) \
	  LIBERTY_NETLIST=$(LP_FLOW)/handoff/sdfec.v LIBERTY_PARASITICS=$(LP_FLOW)/handoff \
	  PAIR_BUILD=$(LP_PAIR_BUILD) PAIR_VIEWS=$(LP_FLOW)/handoff PAIR_GDS=$(LP_FLOW)/final/sdfec.gds \
	  PAIR_DEF=$(LP_FLOW)/final/sdfec.def PAIR_NETLIST=$(LP_FLOW)/final/sdfec.v \
	  checks
	$(MAKE) --no-print-directory lp-check-liberty-shift

lp-check-liberty-shift:
	$(LP_CHECKS) LIBERTY_SHIFT_VIEWS=$(abspath $(LP_VIEWS)) LIBERTY_NETLIST=$(LP_FLOW)/handoff/sdfec.v \
	  LIBERTY_PARASITICS=$(LP_FLOW)/handoff check-liberty-shift

# the unit benches of 3.0 on its patched RTL, then the memory clock bench once with each fault
# that the top bench cannot reach, each of which must fail it
LP_UNIT_FAULTS := close_gate write_enable_stuck

lp-units-test: lp-source
	env SIMULATOR="$(SIMULATOR)" UNIT_BUILD=$(abspath $(CHECK_BUILD))/units-lp $(LP_SOURCE)/tests/units/run.sh all
	cd $(abspath $(CHECK_BUILD))/units-lp/tb_memory_clocks && for fault in $(LP_UNIT_FAULTS); do \
	  timeout 600 $(SIMULATOR) -f files.f --top tb_memory_clocks +$$fault > fault_$$fault.log 2>&1 || true; \
	  if grep -q '^UNIT PASS' fault_$$fault.log || ! grep -q '^UNIT FAIL' fault_$$fault.log; then \
	    echo "FAIL tb_memory_clocks +$$fault: the fault went unseen"; exit 1; \
	  fi; \
	  echo "PASS tb_memory_clocks +$$fault: the fault fails the bench"; \
	done

endif

# the figures that compare 3.0 with 2.1: named paths at placement, the clock arrival at each macro
# pin and the hold buffers in front of the macro inputs in the final layouts
LP_RECORDS := $(LP_FLOW)/reports/records
LP_MACROS := --macro fakeregfile_64x64 --macro fakeregfile_128x64 --macro fakeram7_64x256

define lp_record_layout
	cd $(1) && env PATHS_DB=$(2)/place/sdfec.odb PATHS_OUT=$(LP_RECORDS)/paths_$(3).tsv \
	  $(LAYOUT) $(CURDIR)/lp/named_paths.tcl > $(LP_RECORDS)/paths_$(3).log 2>&1 || { tail -n 20 $(LP_RECORDS)/paths_$(3).log; exit 1; }
	for corner in SS FF; do \
	  cd $(1) && env CLOCKS_DB=$(2)/final/sdfec.odb CLOCKS_SPEF=$(2)/final/sdfec.spef CLOCKS_CORNER=$$corner \
	    CLOCKS_OUT=$(LP_RECORDS)/clocks_$(3)_$$corner.tsv $(LAYOUT) $(CURDIR)/lp/macro_clocks.tcl > $(LP_RECORDS)/clocks_$(3)_$$corner.log 2>&1 \
	    || { tail -n 20 $(LP_RECORDS)/clocks_$(3)_$$corner.log; exit 1; }; \
	  cd $(CURDIR); \
	done
	$(PYTHON) lp/hold_buffers.py --netlist $(2)/final/sdfec.v $(LP_MACROS) > $(LP_RECORDS)/hold_$(3).txt
endef

.PHONY: lp-records

lp-records: lp spare
	@mkdir -p $(LP_RECORDS)
	$(call lp_record_layout,$(SPARE_ROOT),$(SPARE_FLOW),2.1)
	$(call lp_record_layout,$(LP_ROOT),$(LP_FLOW),3.0)
	paste $(LP_RECORDS)/paths_2.1.tsv $(LP_RECORDS)/paths_3.0.tsv | cut -f 1,2,6 | column -t
	tail -n 1 $(LP_RECORDS)/hold_2.1.txt $(LP_RECORDS)/hold_3.0.txt
