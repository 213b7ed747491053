# release 2.0: the 1.1 function at 1.2 GHz, laid out in full by the 1.0 flow from a folder of
# its own, in which the grade's constraints and settings stand in for those of 1.0
GRADE_BUILD := build/grade
GRADE_SOURCE := $(GRADE_BUILD)/src
GRADE_ROOT := $(GRADE_BUILD)/root
GRADE_PATCH := grade/speed_1200.patch
GRADE_VIEWS := views/2.0
GRADE_FLOW := $(abspath $(GRADE_BUILD))

# the flow's scripts read constraints/sdfec_MODE.sdc and the checks scripts/pair.sdc from the folder
# they run in, so the grade's folder links to the project's files with the grade's own in their place
GRADE_OVERLAYS := constraints=grade/constraints flow=grade/flow scripts=grade/scripts tools=tools/grade
GRADE_OWN := $(wildcard grade/constraints/* grade/flow/* grade/scripts/* tools/grade/*)

# settings of the grade, derived in doc/plan.rst, section "Speed grade 1.2 GHz"
GRADE_SETTINGS :=

# the inner make builds the flow's own targets with FLOW_BUILD at the grade's folder
GRADE_MAKE = $(MAKE) --no-print-directory -C $(GRADE_ROOT) GRADE_INNER=1 FLOW_BUILD=$(GRADE_FLOW) $(GRADE_SETTINGS)

ifndef GRADE_INNER

.PHONY: grade grade-source grade-root grade-place grade-reports grade-route grade-views grade-netlist-placed grade-checks \
  grade-checks-placed grade-check-output-clock grade-flow-ci grade-units

grade-source: $(GRADE_SOURCE)/files.f

# patched copies of the RTL, the bench and the unit benches: the LAST_STATUS change, then the grade's
$(GRADE_BUILD)/stamps/source: FORCE
	@$(STAMP) $@ $(ECO_PATCH) $(GRADE_PATCH) $(RTL_SOURCES) $(FILELIST) tb/sdfec_tb.sv $(wildcard tests/units/*) $(wildcard sim/*.v)

$(GRADE_SOURCE)/files.f: $(GRADE_BUILD)/stamps/source
	rm -rf $(GRADE_SOURCE)
	@mkdir -p $(GRADE_SOURCE)/tests
	cp -r rtl tb sim $(GRADE_SOURCE)/
	cp -r tests/units $(GRADE_SOURCE)/tests/
	patch -p1 --no-backup-if-mismatch -d $(GRADE_SOURCE) < $(ECO_PATCH)
	patch -p1 --no-backup-if-mismatch -d $(GRADE_SOURCE) < $(GRADE_PATCH)
	sed -e 's#^rtl/#$(GRADE_SOURCE)/rtl/#' $(GRADE_SOURCE)/rtl/files.f > $@.new
	@mv $@.new $@

# the folder the flow runs in: links to the project, with the patched RTL, the grade's constraints
# and any script of grade/flow in place of the flow's own
grade-root: $(GRADE_ROOT)/.made

$(GRADE_BUILD)/stamps/root: FORCE
	@$(STAMP) $@ grade/grade.mk $(GRADE_OWN) $(foreach folder,constraints flow scripts,$(wildcard $(folder)/*)) \
	  $(filter-out tools/grade,$(wildcard tools/*))

$(GRADE_ROOT)/.made: $(GRADE_BUILD)/stamps/root $(GRADE_SOURCE)/files.f
	rm -rf $(GRADE_ROOT)
	@mkdir -p $(GRADE_ROOT)
	for entry in $(filter-out build rtl $(foreach overlay,$(GRADE_OVERLAYS),$(firstword $(subst =, ,$(overlay)))),$(wildcard *)); do \
	  ln -s $(CURDIR)/$$entry $(GRADE_ROOT)/$$entry; \
	done
	ln -s $(abspath $(GRADE_SOURCE))/rtl $(GRADE_ROOT)/rtl
	for overlay in $(GRADE_OVERLAYS); do \
	  folder=$${overlay%%=*}; own=$${overlay#*=}; \
	  mkdir -p $(GRADE_ROOT)/$$folder; \
	  for file in $$folder/*; do ln -s $(CURDIR)/$$file $(GRADE_ROOT)/$$file; done; \
	  for file in $$(ls -d $$own/* 2> /dev/null); do ln -sfn $(CURDIR)/$$file $(GRADE_ROOT)/$$folder/$$(basename $$file); done; \
	done
	@touch $@

# the flow's stages in the grade's folder
grade-place: grade-root
	$(GRADE_MAKE) $(GRADE_FLOW)/synth/cells.txt $(GRADE_FLOW)/place/cells.txt

grade-reports: grade-root
	$(GRADE_MAKE) reports

# checks of the placed grade, as flow-ci makes them for 1.0
grade-flow-ci: grade-root
	$(GRADE_MAKE) flow-ci

# worst setup path into each unit at SS on the placed grade
grade-units: grade-place
	cd $(GRADE_ROOT) && env UNIT_DB=$(GRADE_FLOW)/place/sdfec.odb UNIT_OUT=$(GRADE_FLOW)/reports/units.tsv \
	  $(LAYOUT) scripts/unit_paths.tcl > $(GRADE_FLOW)/reports/units.log 2>&1 || { tail -n 20 $(GRADE_FLOW)/reports/units.log; exit 1; }
	column -t -s $$'\t' $(GRADE_FLOW)/reports/units.tsv

grade-route: grade-root
	$(GRADE_MAKE) route

grade: grade-root
	$(GRADE_MAKE) final gds $(GRADE_FLOW)/final/cells.txt

# hand-off views of the grade and their committed copies
# the hand-off files alone, since the inner make's views/ rules would write over those of 1.0
grade-views: grade
	$(GRADE_MAKE) $(subst $(FLOW_BUILD)/,$(GRADE_FLOW)/,$(HANDOFF_BUILT))
	@mkdir -p $(GRADE_VIEWS)
	for view in $(notdir $(HANDOFF_VIEWS)); do cp $(GRADE_BUILD)/handoff/$$view $(GRADE_VIEWS)/; done

# the project's own checks on the grade's layout, run in its folder for its constraints
GRADE_CHECK_BUILD := $(abspath build/checks-$(notdir $(GRADE_BUILD)))
GRADE_CHECKS = $(GRADE_MAKE) CHECK_BUILD=$(GRADE_CHECK_BUILD) CHECK_RTL_ROOT=$(abspath $(GRADE_SOURCE)) \
  CHECK_CHAINS=$(GRADE_FLOW)/global/scan_chains.txt CHECK_START_DEF=$(GRADE_FLOW)/pdn/sdfec.def

grade-netlist-placed: grade-place
	$(GRADE_MAKE) CHECK_BUILD=$(GRADE_CHECK_BUILD) $(GRADE_CHECK_BUILD)/netlist/placed.v

grade-checks-placed: grade-place
	$(GRADE_CHECKS) CHECK_NETLIST=$(GRADE_CHECK_BUILD)/netlist/placed.v CHECK_PLACED_DEF=$(GRADE_FLOW)/place/sdfec.def \
	  CHECK_CELLS_DEF=$(GRADE_FLOW)/place/sdfec.def checks-placed

# finding G1: the registers behind llr_ready and the hard decisions are clocked early enough for
# their 450 ps output budget
GRADE_OUTPUT_CLOCK_PS := 260
GRADE_OUTPUT_DB = $(GRADE_FLOW)/final/sdfec.odb

grade-check-output-clock: grade-root
	@mkdir -p $(GRADE_CHECK_BUILD)
	status=0; cd $(GRADE_ROOT) && env OUTPUT_DB=$(GRADE_OUTPUT_DB) OUTPUT_SPEF=$(basename $(GRADE_OUTPUT_DB)).spef \
	  OUTPUT_LIMIT_PS=$(GRADE_OUTPUT_CLOCK_PS) $(LAYOUT) scripts/output_clock.tcl > $(GRADE_CHECK_BUILD)/output_clock.log 2>&1 \
	  || status=$$?; grep -E '^(PASS|FAIL) output clock' $(GRADE_CHECK_BUILD)/output_clock.log \
	  || { tail -n 20 $(GRADE_CHECK_BUILD)/output_clock.log; echo "FAIL output clock: cannot run"; exit 1; }; exit $$status

grade-checks: grade-check-output-clock
	$(GRADE_CHECKS) CHECK_NETLIST=$(GRADE_FLOW)/final/sdfec.v CHECK_PLACED_DEF=$(GRADE_FLOW)/final/sdfec.def \
	  CHECK_CLOCK_DB=$(GRADE_FLOW)/final/sdfec.odb CHECK_CLOCK_SPEF=$(GRADE_FLOW)/final/sdfec.spef \
	  CHECK_CELLS_DEF=$(GRADE_FLOW)/final/sdfec.def LIBERTY_VIEWS=$(abspath $(GRADE_VIEWS)) \
	  LIBERTY_NETLIST=$(GRADE_FLOW)/handoff/sdfec.v LIBERTY_PARASITICS=$(GRADE_FLOW)/handoff \
	  PAIR_BUILD=$(abspath build/pair-$(notdir $(GRADE_BUILD))) PAIR_VIEWS=$(GRADE_FLOW)/handoff PAIR_GDS=$(GRADE_FLOW)/final/sdfec.gds \
	  PAIR_DEF=$(GRADE_FLOW)/final/sdfec.def PAIR_NETLIST=$(GRADE_FLOW)/final/sdfec.v \
	  checks

endif
