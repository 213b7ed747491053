# release 3.2: release 3.1 with two RTL mends, the ingress loading from beat 0 after a core reset and
# the status cap taken from the stop decision's own sample, laid out anew by 3.1's flow, outline and
# settings in a folder of its own (doc/releases.rst, Release 3.2)
MEND_BUILD := build/mend
MEND_VIEWS := views/3.2
MEND_PATCHES := mend/framing_status.patch mend/bench.patch
MEND_NAME = $(notdir $(MEND_BUILD))

# 3.1's settings of lp/lp.mk's targets with 3.2's folders and patches
MEND_MAKE = $(MAKE) --no-print-directory COMPACT_LAYOUT=1 LP_BUILD=$(MEND_BUILD) LP_VIEWS=$(MEND_VIEWS) LP_RELEASE=3.2 \
  "LP_EXTRA_PATCHES=$(MEND_PATCHES)" LP_PAIR_BUILD=$(abspath build/pair-$(MEND_NAME)) "LP_OVERLAYS=$(COMPACT_OVERLAYS)" \
  "LP_OWN=$(COMPACT_OWN) mend/mend.mk" LP_CHECK_BUILD=$(abspath build/checks-$(MEND_NAME)) EQUIV_BUILD=build/equiv-$(MEND_NAME) \
  "COMPACT_DIE=$(COMPACT_DIE)" COMPACT_UTILIZATION=$(COMPACT_UTILIZATION) COMPACT_DENSITY=$(COMPACT_DENSITY)

ifndef GRADE_INNER

.PHONY: mend mend-source mend-root mend-place mend-reports mend-route mend-route-global mend-views mend-list mend-flow-ci \
  mend-checks mend-checks-placed mend-check-floorplan mend-netlist-placed mend-units-test equiv-mend-placed ci-mend ci-mend-early

mend-source mend-root mend-place mend-reports mend-route mend-route-global mend-list mend-flow-ci mend-checks \
mend-checks-placed mend-check-floorplan mend-netlist-placed mend-units-test: mend-%:
	$(MEND_MAKE) lp-$*

mend:
	$(MEND_MAKE) lp

# 3.1's set of views, the netlist and the SDC of each mode included, and the digests of the GDS and
# the SPEF of each corner, whose files are too large to commit
MEND_HANDOFF := $(MEND_BUILD)/handoff

mend-views:
	$(MEND_MAKE) lp-views
	{ echo "# SHA-256 of the hand-off files of release 3.2 that are not committed, written by make mend-views"; \
	  echo "# the GDS's with the dates of its library and structure headers set to zero (scripts/gds_digest.py)"; \
	  cd $(MEND_HANDOFF) && $(PYTHON) $(CURDIR)/scripts/gds_digest.py sdfec.gds && sha256sum $(COMPACT_SPEF_DIGESTED); } \
	  > $(MEND_HANDOFF)/sdfec_digests.txt.new
	@mv $(MEND_HANDOFF)/sdfec_digests.txt.new $(MEND_HANDOFF)/sdfec_digests.txt
	@mkdir -p $(MEND_HANDOFF)/views
	for mode in func shift; do \
	  sed -e "1s/^# generated-by: .*/# SDC of the $$mode mode of release 3.2, written by make mend-views from the final layout/" \
	    $(MEND_HANDOFF)/sdfec_$$mode.sdc > $(MEND_HANDOFF)/views/sdfec_$$mode.sdc; \
	done
	for view in sdfec.v sdfec_digests.txt; do cp $(MEND_HANDOFF)/$$view $(MEND_VIEWS)/; done
	cp $(MEND_HANDOFF)/views/sdfec_func.sdc $(MEND_HANDOFF)/views/sdfec_shift.sdc $(MEND_VIEWS)/

equiv-mend-placed:
	$(MEND_MAKE) equiv-lp-placed

# the bench of 3.2, its mutants and coverage on its patched RTL
ci-mend: mend-source
	$(call ci_signoff,--only $(CI_GRADE_CHECKS),ci-mend,signoff/sdfec_1200_mend.toml)

ci-mend-early: mend-place
	$(call ci_signoff,--early $(MEND_BUILD)/place/sdfec.def,ci-mend-early,signoff/sdfec_1200_mend.toml)

endif
