# release 3.3: release 3.0 with release 3.2's two RTL mends, laid out anew by 3.0's flow, outline and
# settings in a folder of its own, for the slot of releases 1.0 to 3.0 at 1.2 GHz (doc/releases.rst,
# Release 3.3)
MEND33_BUILD := build/mend33
MEND33_VIEWS := views/3.3
MEND33_NAME = $(notdir $(MEND33_BUILD))

# 3.0's overlays, then 3.3's fill stage, which repairs hold and setup on the routed extraction by
# 3.1's routed repair step at 3.1's margin (ROUTED_HOLD_MARGIN, compact/compact.mk)
MEND33_OVERLAYS := constraints=grade/constraints flow=grade/flow,spare/flow,lp/flow,mend/flow33 scripts=grade/scripts \
  tools=tools/grade

# 3.0's settings of lp/lp.mk's targets with 3.3's folders, overlays and 3.2's patches
MEND33_MAKE = $(MAKE) --no-print-directory MEND33_LAYOUT=1 LP_BUILD=$(MEND33_BUILD) LP_VIEWS=$(MEND33_VIEWS) LP_RELEASE=3.3 \
  "LP_EXTRA_PATCHES=$(MEND_PATCHES)" LP_PAIR_BUILD=$(abspath build/pair-$(MEND33_NAME)) "LP_OVERLAYS=$(MEND33_OVERLAYS)" \
  "LP_OWN=$(LP_OWN) $(wildcard mend/flow33/*) mend/mend33.mk" LP_CHECK_BUILD=$(abspath build/checks-$(MEND33_NAME)) \
  EQUIV_BUILD=build/equiv-$(MEND33_NAME)

ifdef MEND33_LAYOUT
ifdef LP_INNER
# the routed repair is an input of the fill stage
$(FLOW_BUILD)/stamps/mend33: FORCE
	@$(STAMP) $@ tools/routed_repair.tcl "routed_hold=$(ROUTED_HOLD_MARGIN)"

$(FLOW_BUILD)/fill/sdfec.odb: $(FLOW_BUILD)/stamps/mend33
endif
endif

ifndef GRADE_INNER

.PHONY: mend33 mend33-source mend33-root mend33-place mend33-reports mend33-route mend33-views mend33-list mend33-flow-ci \
  mend33-checks mend33-checks-placed mend33-check-floorplan mend33-netlist-placed equiv-mend33-placed ci-mend33

mend33-source mend33-root mend33-place mend33-reports mend33-route mend33-list mend33-flow-ci mend33-checks \
mend33-checks-placed mend33-check-floorplan mend33-netlist-placed: mend33-%:
	$(MEND33_MAKE) lp-$*

mend33:
	$(MEND33_MAKE) lp

# 3.2's set of views: 3.0's, the netlist and the SDC of each mode, and the digests of the GDS and the
# SPEF of each corner, whose files are too large to commit
MEND33_HANDOFF := $(MEND33_BUILD)/handoff

mend33-views:
	$(MEND33_MAKE) lp-views
	{ echo "# SHA-256 of the hand-off files of release 3.3 that are not committed, written by make mend33-views"; \
	  echo "# the GDS's with the dates of its library and structure headers set to zero (scripts/gds_digest.py)"; \
	  cd $(MEND33_HANDOFF) && $(PYTHON) $(CURDIR)/scripts/gds_digest.py sdfec.gds && sha256sum $(COMPACT_SPEF_DIGESTED); } \
	  > $(MEND33_HANDOFF)/sdfec_digests.txt.new
	@mv $(MEND33_HANDOFF)/sdfec_digests.txt.new $(MEND33_HANDOFF)/sdfec_digests.txt
	@mkdir -p $(MEND33_HANDOFF)/views
	for mode in func shift; do \
	  sed -e "1s/^# generated-by: .*/# SDC of the $$mode mode of release 3.3, written by make mend33-views from the final layout/" \
	    $(MEND33_HANDOFF)/sdfec_$$mode.sdc > $(MEND33_HANDOFF)/views/sdfec_$$mode.sdc; \
	done
	for view in sdfec.v sdfec_digests.txt; do cp $(MEND33_HANDOFF)/$$view $(MEND33_VIEWS)/; done
	cp $(MEND33_HANDOFF)/views/sdfec_func.sdc $(MEND33_HANDOFF)/views/sdfec_shift.sdc $(MEND33_VIEWS)/

equiv-mend33-placed:
	$(MEND33_MAKE) equiv-lp-placed

# the bench of 3.3 on its patched RTL
ci-mend33: mend33-source
	$(call ci_signoff,--only $(CI_RELEASED_CHECKS),ci-mend33,signoff/sdfec_1200_lp_mend.toml)

endif
