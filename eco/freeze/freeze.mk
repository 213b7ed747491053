# release 2.2: the FREEZE register as a metal-only change on the routed 2.1 database, made with
# 2.1's spare cells alone (doc/plan.rst, section "Metal-only ECO: counter freeze (release 2.2)")
FREEZE_BUILD := build/freeze
FREEZE_SOURCE := $(FREEZE_BUILD)/src
FREEZE_PATCH := eco/freeze/counter_freeze.patch
FREEZE_VIEWS := views/2.2

ifndef GRADE_INNER

.PHONY: freeze-source

freeze-source: $(FREEZE_SOURCE)/files.f

# patched copies of the grade's RTL, bench and unit benches: 1.1's change, the grade's, then FREEZE
$(FREEZE_BUILD)/stamps/source: FORCE
	@$(STAMP) $@ $(ECO_PATCH) $(GRADE_PATCH) $(FREEZE_PATCH) $(RTL_SOURCES) $(FILELIST) tb/sdfec_tb.sv $(wildcard tests/units/*) \
	  $(wildcard sim/*.v)

$(FREEZE_SOURCE)/files.f: $(FREEZE_BUILD)/stamps/source
	rm -rf $(FREEZE_SOURCE)
	@mkdir -p $(FREEZE_SOURCE)/tests
	cp -r rtl tb sim $(FREEZE_SOURCE)/
	cp -r tests/units $(FREEZE_SOURCE)/tests/
	for patch in $(ECO_PATCH) $(GRADE_PATCH) $(FREEZE_PATCH); do \
	  patch -p1 --no-backup-if-mismatch -d $(FREEZE_SOURCE) < $$patch || exit 1; \
	done
	sed -e 's#^rtl/#$(FREEZE_SOURCE)/rtl/#' $(FREEZE_SOURCE)/rtl/files.f > $@.new
	@mv $@.new $@

# a step of 2.2 that runs in the project's folder, with a log and a time limit; the layout's
# stages run in 2.1's folder (eco/freeze/layout.mk)
define freeze_step
	@mkdir -p $(FREEZE_BUILD)/logs
	@echo "== freeze $(1)"
	@start=$$(date +%s%N); \
	if ! timeout $(STAGE_TIMEOUT) $(2) > $(FREEZE_BUILD)/logs/$(1).log 2>&1; then \
	  tail -n 30 $(FREEZE_BUILD)/logs/$(1).log; echo "freeze $(1) failed, see $(FREEZE_BUILD)/logs/$(1).log"; exit 1; \
	fi; \
	printf '%-14s %6.1f s\n' $(1) $$(( ($$(date +%s%N) - start) / 1000000 ))e-3 | tee -a $(FREEZE_BUILD)/logs/times.txt
endef

.PHONY: freeze-edits freeze-reference

# 2.1's sign-off parasitics and timing, from which the joins are chosen
FREEZE_START_SIGNOFF := $(FREEZE_BUILD)/start_signoff

$(FREEZE_BUILD)/stamps/start_signoff: FORCE
	@$(STAMP) $@ $(SPARE_BUILD)/final/sdfec.def $(SPARE_BUILD)/final/sdfec.gds signoff/sdfec_1200_spare.toml \
	  signoff/sdfec_1200.limits.toml grade/constraints/sdfec_func.sdc "signoff=$$(signoff --version 2>&1 | head -n 1)"

$(FREEZE_START_SIGNOFF)/parasitics/SS.spef: $(FREEZE_BUILD)/stamps/start_signoff
	$(call freeze_step,start_signoff,signoff run signoff/sdfec_1200_spare.toml -j 4 --only slack --out $(FREEZE_START_SIGNOFF))

# the edit list: candidate joins, their slack in 2.1, then the choice and the spares
FREEZE_EDIT_DIR := $(FREEZE_BUILD)/edits
# clusters that the edits leave alone: at grid041 and grid022 the router could not close the M2 end-of-line
# spacing between the cluster's tie net and a gate output (runs/18_freeze_eco.rst)
FREEZE_AVOID := grid041 grid022
FREEZE_NETLISTS = --synth $(SPARE_BUILD)/synth/sdfec.v --final $(SPARE_BUILD)/final/sdfec.v --liberty $(PLATFORM_DIR)/lib/NLDM

$(FREEZE_EDIT_DIR)/pins.tsv: $(SPARE_BUILD)/synth/sdfec.v $(SPARE_BUILD)/final/sdfec.v $(SPARE_BUILD)/final/sdfec.def eco/freeze/edits.py
	@mkdir -p $(@D)
	$(PYTHON) eco/freeze/edits.py candidates $(FREEZE_NETLISTS) --def $(SPARE_BUILD)/final/sdfec.def --pins $@.new
	@mv $@.new $@

$(FREEZE_EDIT_DIR)/slack.tsv: $(FREEZE_EDIT_DIR)/pins.tsv $(FREEZE_START_SIGNOFF)/parasitics/SS.spef eco/freeze/slack.tcl
	$(call freeze_step,slack_before,env SLACK_DB=$(SPARE_FLOW)/final/sdfec.odb SLACK_SPEF=$(abspath $(FREEZE_START_SIGNOFF))/parasitics/SS.spef \
	  SLACK_PINS=$(abspath $<) SLACK_OUT=$(abspath $@).new sh -c 'cd $(SPARE_ROOT) && $(LAYOUT) $(CURDIR)/eco/freeze/slack.tcl')
	@mv $@.new $@

$(FREEZE_EDIT_DIR)/edits.tcl $(FREEZE_EDIT_DIR)/edits_netlist.tcl $(FREEZE_EDIT_DIR)/edits.tsv &: $(FREEZE_EDIT_DIR)/slack.tsv \
  $(SPARE_BUILD)/final/sdfec.def $(SPARE_BUILD)/handoff/sdfec_spares.csv eco/freeze/edits.py $(FREEZE_BUILD)/stamps/avoid
	$(PYTHON) eco/freeze/edits.py map $(FREEZE_NETLISTS) --pins $(FREEZE_EDIT_DIR)/pins.tsv --slack $< \
	  --def $(SPARE_BUILD)/final/sdfec.def --spares $(SPARE_BUILD)/handoff/sdfec_spares.csv --prefix $(SPARE_PREFIX) --avoid '$(FREEZE_AVOID)' \
	  --layout-edits $(FREEZE_EDIT_DIR)/edits.tcl --netlist-edits $(FREEZE_EDIT_DIR)/edits_netlist.tcl --table $(FREEZE_EDIT_DIR)/edits.tsv

$(FREEZE_BUILD)/stamps/avoid: FORCE
	@$(STAMP) $@ "avoid=$(FREEZE_AVOID)"

freeze-edits: $(FREEZE_EDIT_DIR)/edits.tcl

# the reference of sign-off's equivalence: 2.1's synthesized netlist with the same edits
$(FREEZE_BUILD)/synth/sdfec.v: $(FREEZE_EDIT_DIR)/edits_netlist.tcl $(SPARE_BUILD)/synth/sdfec.v eco/freeze/apply.tcl eco/freeze/reference.tcl
	@mkdir -p $(@D)
	$(call freeze_step,reference,env FREEZE_START_NETLIST=$(SPARE_BUILD)/synth/sdfec.v FREEZE_EDITS=$< FREEZE_NETLIST=$@ \
	  $(LAYOUT) eco/freeze/reference.tcl)

freeze-reference: $(FREEZE_BUILD)/synth/sdfec.v

# the build of 2.2: the patched sources, the reference netlist and the layout
FREEZE_MAKE = $(MAKE) --no-print-directory -C $(SPARE_ROOT) GRADE_INNER=1 SPARE_INNER=1 FLOW_BUILD=$(FREEZE_FLOW)

.PHONY: freeze freeze-views freeze-checks freeze-check-output-clock freeze-check-floorplan freeze-picture

# 2.2 starts from the routed 2.1 layout, its netlists and its spare list
freeze: spare-list
	$(MAKE) --no-print-directory freeze-source freeze-reference freeze-layout $(FREEZE_BUILD)/final/cells.txt

$(FREEZE_BUILD)/final/cells.txt: $(FREEZE_BUILD)/final/sdfec.def flow/cell_report.py
	$(PYTHON) flow/cell_report.py $< --slvt-limit $(SLVT_LIMIT) --report $@.new
	@mv $@.new $@

# the spare list of 2.2, with the spares that the change used marked
$(FREEZE_BUILD)/handoff/sdfec_spares.csv: $(FREEZE_BUILD)/final/sdfec.def $(SPARE_BUILD)/global/scan_chains.txt spare/spare_list.py
	@mkdir -p $(@D)
	$(PYTHON) spare/spare_list.py --def $< $(LEF_ARGUMENTS) --chains $(SPARE_BUILD)/global/scan_chains.txt \
	  --prefix $(SPARE_PREFIX) --release 2.2 --mark-used --out $@.new
	@mv $@.new $@

# the timing model with each input check set to the margin that the timer itself finds: the model
# writer reads freeze_beat, a long net behind a 2x inverter, up to 28 ps slower than the timer
# (runs/18_freeze_eco.rst, "Liberty match"), so each table moves by the difference at its first point
FREEZE_MODEL := $(FREEZE_BUILD)/model
FREEZE_MODEL_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(FREEZE_MODEL)/sdfec_$(corner).lib)
.PRECIOUS: $(FREEZE_MODEL)/stamps/margins_% $(FREEZE_MODEL)/margins_%.txt

$(FREEZE_MODEL)/stamps/margins_%: FORCE
	@test -f $(FREEZE_BUILD)/handoff/sdfec_$*.lib || { echo "no $(FREEZE_BUILD)/handoff/sdfec_$*.lib: make freeze-views"; exit 1; }
	@$(STAMP) $@ $(FREEZE_BUILD)/final/sdfec.odb $(FREEZE_BUILD)/handoff/sdfec_$*.spef flow/handoff_model.sdc flow/corners.tcl \
	  grade/constraints/sdfec_func.sdc $(SDC_FILES) eco/freeze/model_margins.tcl "tool=$(LAYOUT_VERSION)" "corner=$*"

$(FREEZE_MODEL)/margins_%.txt: $(FREEZE_MODEL)/stamps/margins_%
	$(call freeze_step,margins_$*,env MODEL_CORNER=$* MODEL_DB=$(FREEZE_FLOW)/final/sdfec.odb MODEL_SPEF=$(FREEZE_FLOW)/handoff/sdfec_$*.spef \
	  MODEL_REPORT=$(abspath $@).new sh -c 'cd $(FREEZE_ROOT) && $(LAYOUT) $(CURDIR)/eco/freeze/model_margins.tcl')
	@mv $@.new $@

$(FREEZE_MODEL)/stamps/model_%: FORCE
	@$(STAMP) $@ $(FREEZE_BUILD)/handoff/sdfec_$*.lib eco/freeze/model_fix.py
.PRECIOUS: $(FREEZE_MODEL)/stamps/model_%

$(FREEZE_MODEL)/sdfec_%.lib: $(FREEZE_MODEL)/stamps/model_% $(FREEZE_MODEL)/margins_%.txt
	$(PYTHON) eco/freeze/model_fix.py --model $(FREEZE_BUILD)/handoff/sdfec_$*.lib --margins $(FREEZE_MODEL)/margins_$*.txt \
	  --out $@.new --report $(FREEZE_MODEL)/fix_$*.txt
	@mv $@.new $@

# hand-off views: the flow's rules on the 2.2 database, the timing model with the timer's margins,
# and the spare list
freeze-views: freeze
	$(MAKE) --no-print-directory $(FREEZE_BUILD)/handoff/sdfec_spares.csv
	$(FREEZE_MAKE) $(subst $(FLOW_BUILD)/,$(FREEZE_FLOW)/,$(HANDOFF_BUILT))
	$(MAKE) --no-print-directory $(FREEZE_MODEL_LIBS)
	@mkdir -p $(FREEZE_VIEWS)
	for view in $(filter-out %.lib,$(notdir $(HANDOFF_VIEWS))) sdfec_spares.csv; do cp $(FREEZE_BUILD)/handoff/$$view $(FREEZE_VIEWS)/; done
	cp $(FREEZE_MODEL_LIBS) $(FREEZE_VIEWS)/

# the changed nets over the routed layout
$(FREEZE_BUILD)/reports/changed_nets.png: $(FREEZE_BUILD)/final/sdfec.def $(FREEZE_BUILD)/eco/changed_nets.txt eco/freeze/picture.tcl
	@mkdir -p $(@D)
	env PICTURE_DEF=$< PICTURE_NETS=$(FREEZE_BUILD)/eco/changed_nets.txt PICTURE_PNG=$@ $(PICTURE) eco/freeze/picture.tcl \
	  > $(FREEZE_BUILD)/reports/picture.log 2>&1 || { tail -n 20 $(FREEZE_BUILD)/reports/picture.log; exit 1; }

freeze-picture: $(FREEZE_BUILD)/reports/changed_nets.png

# the project's own checks on 2.2, as on 2.1, with the used spares counted as used; each runs
# whatever an earlier one gives, since the Liberty match of 2.2 is a listed miss
FREEZE_CHECK_BUILD := $(abspath build/checks-freeze)
FREEZE_CHECKS = $(FREEZE_MAKE) -k CHECK_BUILD=$(FREEZE_CHECK_BUILD) CHECK_RTL_ROOT=$(abspath $(FREEZE_SOURCE)) \
  CHECK_CHAINS=$(SPARE_FLOW)/global/scan_chains.txt CHECK_START_DEF=$(SPARE_FLOW)/pdn/sdfec.def

freeze-check-output-clock: spare-root
	@mkdir -p $(FREEZE_CHECK_BUILD)
	status=0; cd $(SPARE_ROOT) && env OUTPUT_DB=$(FREEZE_FLOW)/final/sdfec.odb OUTPUT_SPEF=$(FREEZE_FLOW)/final/sdfec.spef \
	  OUTPUT_LIMIT_PS=$(GRADE_OUTPUT_CLOCK_PS) $(LAYOUT) scripts/output_clock.tcl > $(FREEZE_CHECK_BUILD)/output_clock.log 2>&1 \
	  || status=$$?; grep -E '^(PASS|FAIL) output clock' $(FREEZE_CHECK_BUILD)/output_clock.log \
	  || { tail -n 20 $(FREEZE_CHECK_BUILD)/output_clock.log; echo "FAIL output clock: cannot run"; exit 1; }; exit $$status

freeze-check-floorplan:
	$(MAKE) --no-print-directory spare-check-floorplan SPARE_CHECK_DEF=$(FREEZE_BUILD)/final/sdfec.def \
	  SPARE_CHECK_OPTIONS="--spares-only --spares-used $(FREEZE_EDIT_DIR)/edits.tsv"

# the checks take a copy of the final netlist, because in the inner make the netlist in 2.2's
# folder is a target of the flow's own rules, which would lay the block out from synthesis
$(FREEZE_CHECK_BUILD)/netlist/final.v: $(FREEZE_BUILD)/final/sdfec.v
	@mkdir -p $(@D)
	cp $< $@

freeze-checks: freeze-check-output-clock freeze-check-floorplan $(FREEZE_CHECK_BUILD)/netlist/final.v
	$(FREEZE_CHECKS) CHECK_NETLIST=$(FREEZE_CHECK_BUILD)/netlist/final.v CHECK_PLACED_DEF=$(FREEZE_FLOW)/final/sdfec.def \
	  CHECK_CLOCK_DB=$(FREEZE_FLOW)/final/sdfec.odb CHECK_CLOCK_SPEF=$(FREEZE_FLOW)/final/sdfec.spef \
	  CHECK_CELLS_DEF=$(FREEZE_FLOW)/final/sdfec.def LIBERTY_VIEWS=$(abspath $(FREEZE_VIEWS)) \
	  LIBERTY_NETLIST=$(FREEZE_FLOW)/handoff/sdfec.v LIBERTY_PARASITICS=$(FREEZE_FLOW)/handoff \
	  PAIR_BUILD=$(abspath build/pair-freeze) PAIR_VIEWS=$(FREEZE_FLOW)/handoff PAIR_LIBERTY=$(abspath $(FREEZE_MODEL))/sdfec_{corner}.lib PAIR_GDS=$(FREEZE_FLOW)/final/sdfec.gds \
	  PAIR_DEF=$(FREEZE_FLOW)/final/sdfec.def PAIR_NETLIST=$(FREEZE_FLOW)/final/sdfec.v \
	  checks

endif

include eco/freeze/layout.mk
