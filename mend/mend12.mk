# release 1.2: release 1.1's RTL with release 3.2's two RTL mends, laid out anew by 1.0's flow, outline
# and settings in a folder of its own, for the slot of releases 1.0 to 3.0 at 1.0 GHz (doc/releases.rst,
# Release 1.2)
MEND12_BUILD := build/mend12
MEND12_SOURCE := $(MEND12_BUILD)/src
MEND12_ROOT := $(MEND12_BUILD)/root
MEND12_VIEWS := views/1.2
MEND12_FLOW := $(abspath $(MEND12_BUILD))
# 1.1's change, 3.2's RTL mends, and 3.2's bench additions in 1.1's bench
MEND12_PATCHES := $(ECO_PATCH) mend/framing_status.patch mend/bench_1_2.patch

# the inner make builds 1.0's flow targets with FLOW_BUILD at 1.2's folder
MEND12_MAKE = $(MAKE) --no-print-directory -C $(MEND12_ROOT) GRADE_INNER=1 FLOW_BUILD=$(MEND12_FLOW)

ifndef GRADE_INNER

.PHONY: mend12 mend12-source mend12-root mend12-place mend12-reports mend12-route mend12-views mend12-flow-ci \
  mend12-netlist-placed mend12-checks mend12-checks-placed mend12-check-liberty-shift ci-mend12

mend12-source: $(MEND12_SOURCE)/files.f

# patched copies of the RTL, the bench and the unit benches
$(MEND12_BUILD)/stamps/source: FORCE
	@$(STAMP) $@ $(MEND12_PATCHES) $(RTL_SOURCES) $(FILELIST) tb/sdfec_tb.sv $(wildcard tests/units/*) $(wildcard sim/*.v)

$(MEND12_SOURCE)/files.f: $(MEND12_BUILD)/stamps/source
	rm -rf $(MEND12_SOURCE)
	@mkdir -p $(MEND12_SOURCE)/tests
	cp -r rtl tb sim $(MEND12_SOURCE)/
	cp -r tests/units $(MEND12_SOURCE)/tests/
	for patch in $(MEND12_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(MEND12_SOURCE) < $$patch || exit 1; \
	done
	sed -e 's#^rtl/#$(MEND12_SOURCE)/rtl/#' $(MEND12_SOURCE)/rtl/files.f > $@.new
	@mv $@.new $@

# the folder the flow runs in: links to the project, with the patched RTL in place of rtl/
mend12-root: $(MEND12_ROOT)/.made

$(MEND12_BUILD)/stamps/root: FORCE
	@$(STAMP) $@ mend/mend12.mk $(filter-out %/__pycache__,$(foreach folder,constraints flow scripts,$(wildcard $(folder)/*))) \
	  $(filter-out tools/grade,$(wildcard tools/*))

$(MEND12_ROOT)/.made: $(MEND12_BUILD)/stamps/root $(MEND12_SOURCE)/files.f
	rm -rf $(MEND12_ROOT)
	@mkdir -p $(MEND12_ROOT)
	for entry in $(filter-out build rtl,$(wildcard *)); do ln -s $(CURDIR)/$$entry $(MEND12_ROOT)/$$entry; done
	ln -s $(abspath $(MEND12_SOURCE))/rtl $(MEND12_ROOT)/rtl
	@touch $@

mend12-place: mend12-root
	$(MEND12_MAKE) $(MEND12_FLOW)/synth/cells.txt $(MEND12_FLOW)/place/cells.txt

mend12-reports: mend12-root
	$(MEND12_MAKE) reports

mend12-route: mend12-root
	$(MEND12_MAKE) route

mend12-flow-ci: mend12-root
	$(MEND12_MAKE) flow-ci

mend12: mend12-root
	$(MEND12_MAKE) final gds $(MEND12_FLOW)/final/cells.txt

# 3.2's set of views less the spare list, since 1.0's flow places no spare cells: LEF, pins, func and
# shift timing models, netlist, the SDC of each mode, and the digests of the GDS and the SPEF of each
# corner, whose files are too large to commit
MEND12_HANDOFF := $(MEND12_BUILD)/handoff

mend12-views: mend12
	$(MEND12_MAKE) $(subst $(FLOW_BUILD)/,$(MEND12_FLOW)/,$(HANDOFF_BUILT) $(HANDOFF_SHIFT_BUILT))
	{ echo "# SHA-256 of the hand-off files of release 1.2 that are not committed, written by make mend12-views"; \
	  echo "# the GDS's with the dates of its library and structure headers set to zero (scripts/gds_digest.py)"; \
	  cd $(MEND12_HANDOFF) && $(PYTHON) $(CURDIR)/scripts/gds_digest.py sdfec.gds && sha256sum $(COMPACT_SPEF_DIGESTED); } \
	  > $(MEND12_HANDOFF)/sdfec_digests.txt.new
	@mv $(MEND12_HANDOFF)/sdfec_digests.txt.new $(MEND12_HANDOFF)/sdfec_digests.txt
	@mkdir -p $(MEND12_HANDOFF)/views $(MEND12_VIEWS)
	for mode in func shift; do \
	  sed -e "1s/^# generated-by: .*/# SDC of the $$mode mode of release 1.2, written by make mend12-views from the final layout/" \
	    $(MEND12_HANDOFF)/sdfec_$$mode.sdc > $(MEND12_HANDOFF)/views/sdfec_$$mode.sdc; \
	done
	for view in $(notdir $(HANDOFF_VIEWS) $(HANDOFF_SHIFT_BUILT)) sdfec.v sdfec_digests.txt; do cp $(MEND12_HANDOFF)/$$view $(MEND12_VIEWS)/; done
	cp $(MEND12_HANDOFF)/views/sdfec_func.sdc $(MEND12_HANDOFF)/views/sdfec_shift.sdc $(MEND12_VIEWS)/

# the project's own checks on 1.2's layout, as make checks runs them on 1.0's, and the shift models
MEND12_CHECK_BUILD := $(abspath build/checks-$(notdir $(MEND12_BUILD)))
MEND12_CHECKS = $(MEND12_MAKE) CHECK_BUILD=$(MEND12_CHECK_BUILD) CHECK_RTL_ROOT=$(abspath $(MEND12_SOURCE)) \
  CHECK_CHAINS=$(MEND12_FLOW)/global/scan_chains.txt CHECK_START_DEF=$(MEND12_FLOW)/pdn/sdfec.def

mend12-netlist-placed: mend12-place
	$(MEND12_MAKE) CHECK_BUILD=$(MEND12_CHECK_BUILD) $(MEND12_CHECK_BUILD)/netlist/placed.v

mend12-checks-placed: mend12-place
	$(MEND12_CHECKS) CHECK_NETLIST=$(MEND12_CHECK_BUILD)/netlist/placed.v CHECK_PLACED_DEF=$(MEND12_FLOW)/place/sdfec.def \
	  CHECK_CELLS_DEF=$(MEND12_FLOW)/place/sdfec.def checks-placed

mend12-checks:
	$(MEND12_MAKE) $(MEND12_FLOW)/checks/floorplan.txt
	$(MEND12_CHECKS) CHECK_NETLIST=$(MEND12_FLOW)/final/sdfec.v CHECK_PLACED_DEF=$(MEND12_FLOW)/final/sdfec.def \
	  CHECK_CLOCK_DB=$(MEND12_FLOW)/final/sdfec.odb CHECK_CLOCK_SPEF=$(MEND12_FLOW)/final/sdfec.spef \
	  CHECK_CELLS_DEF=$(MEND12_FLOW)/final/sdfec.def LIBERTY_VIEWS=$(abspath $(MEND12_VIEWS)) \
	  LIBERTY_NETLIST=$(MEND12_FLOW)/handoff/sdfec.v LIBERTY_PARASITICS=$(MEND12_FLOW)/handoff \
	  PAIR_BUILD=$(abspath build/pair-$(notdir $(MEND12_BUILD))) PAIR_VIEWS=$(MEND12_FLOW)/handoff \
	  PAIR_GDS=$(MEND12_FLOW)/final/sdfec.gds PAIR_DEF=$(MEND12_FLOW)/final/sdfec.def PAIR_NETLIST=$(MEND12_FLOW)/final/sdfec.v \
	  checks
	$(MAKE) --no-print-directory mend12-check-liberty-shift

mend12-check-liberty-shift:
	$(MEND12_CHECKS) LIBERTY_SHIFT_VIEWS=$(abspath $(MEND12_VIEWS)) LIBERTY_NETLIST=$(MEND12_FLOW)/handoff/sdfec.v \
	  LIBERTY_PARASITICS=$(MEND12_FLOW)/handoff check-liberty-shift

# the bench of 1.2 on its patched RTL
ci-mend12: mend12-source
	$(call ci_signoff,--only $(CI_RELEASED_CHECKS),ci-mend12,signoff/sdfec_mend.toml)

endif
