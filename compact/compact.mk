# release 3.1: release 3.0's patched RTL, with no patch of its own, in a smaller outline, with the
# hold of the macro inputs repaired on the routed extraction (doc/plan.rst, section "Compact outline
# (release 3.1)"). It is built by the targets of lp/lp.mk with its own folders and settings, given
# on the command line of a make of its own, so that they reach every make below it.
COMPACT_BUILD := build/compact
COMPACT_VIEWS := views/3.1

# the outline, 285.12 x 62.64 um, chosen from the two outline trials of runs/24_outline_trials_3_1.rst;
# the width is a multiple of 1.728 um and the height 2.16 um of margins plus whole row pairs
COMPACT_DIE := 285.12 62.64
# 3.0's synthesized cells and macros (9,396 um2) in the core of this die (281.664 x 60.48 um, 55.2%)
COMPACT_UTILIZATION := 0.55
COMPACT_ASPECT := 4.75
COMPACT_ASPECT_WINDOW := 4.5 5.0
# the timing-driven placement draws the lanes towards the spine, so the target stands above the
# placed cells' mean share of the core left free by the macros and their halos
COMPACT_DENSITY := 0.70

# hold margin (ps) of the repair on the routed extraction, over the difference between the flow's
# extraction and the sign-off's
export ROUTED_HOLD_MARGIN := 10

COMPACT_OVERLAYS := constraints=grade/constraints flow=grade/flow,spare/flow,lp/flow,compact/flow scripts=grade/scripts \
  tools=tools/grade
COMPACT_OWN = $(filter-out %/__pycache__,$(wildcard grade/constraints/* grade/flow/* grade/scripts/* tools/grade/* \
  spare/flow/* lp/flow/* compact/flow/*)) compact/compact.mk
COMPACT_NAME = $(notdir $(COMPACT_BUILD))

# the settings of lp/lp.mk's targets for 3.1; COMPACT_LAYOUT sets the outline below in every make
COMPACT_MAKE = $(MAKE) --no-print-directory COMPACT_LAYOUT=1 LP_BUILD=$(COMPACT_BUILD) LP_VIEWS=$(COMPACT_VIEWS) LP_RELEASE=3.1 \
  LP_PAIR_BUILD=$(abspath build/pair-$(COMPACT_NAME)) "LP_OVERLAYS=$(COMPACT_OVERLAYS)" "LP_OWN=$(COMPACT_OWN)" \
  LP_CHECK_BUILD=$(abspath build/checks-$(COMPACT_NAME)) EQUIV_BUILD=build/equiv-$(COMPACT_NAME) \
  "COMPACT_DIE=$(COMPACT_DIE)" COMPACT_UTILIZATION=$(COMPACT_UTILIZATION) COMPACT_DENSITY=$(COMPACT_DENSITY)

ifdef COMPACT_LAYOUT
DIE_SIZE := $(COMPACT_DIE)
UTILIZATION := $(COMPACT_UTILIZATION)
ASPECT := $(COMPACT_ASPECT)
ASPECT_WINDOW := $(COMPACT_ASPECT_WINDOW)
PLACE_DENSITY := $(COMPACT_DENSITY)
PIN_ORDER := views/3.0/sdfec_pins.csv
CHECK_UTILIZATION := $(COMPACT_UTILIZATION)

ifdef LP_INNER
# the macro inputs' deferred hold and the routed repair are inputs of the stages that use them
$(FLOW_BUILD)/stamps/compact: FORCE
	@$(STAMP) $@ flow/macro_inputs.tcl tools/routed_repair.tcl "routed_hold=$(ROUTED_HOLD_MARGIN)"

$(FLOW_BUILD)/repair/sdfec.odb $(FLOW_BUILD)/route_global/sdfec.odb $(FLOW_BUILD)/fill/sdfec.odb: $(FLOW_BUILD)/stamps/compact
endif
endif

ifndef GRADE_INNER

.PHONY: compact compact-source compact-root compact-place compact-units compact-reports compact-route compact-route-global compact-views \
  compact-list compact-flow-ci compact-checks compact-checks-placed compact-check-floorplan compact-netlist-placed equiv-compact-placed \
  ci-compact-early compact-records

compact-source compact-root compact-place compact-units compact-reports compact-route compact-route-global compact-list \
compact-flow-ci compact-checks compact-checks-placed compact-check-floorplan compact-netlist-placed: compact-%:
	$(COMPACT_MAKE) lp-$*

compact:
	$(COMPACT_MAKE) lp

# 3.0's views, then the netlist, the SDC of each mode with a header that names its maker, and the
# digests of the GDS and the SPEF of each corner, whose files are too large to commit
COMPACT_HANDOFF := $(COMPACT_BUILD)/handoff
COMPACT_SPEF_DIGESTED := sdfec_SS.spef sdfec_TT.spef sdfec_FF.spef

compact-views:
	$(COMPACT_MAKE) lp-views
	{ echo "# SHA-256 of the hand-off files of release 3.1 that are not committed, written by make compact-views"; \
	  echo "# the GDS's with the dates of its library and structure headers set to zero (scripts/gds_digest.py)"; \
	  cd $(COMPACT_HANDOFF) && $(PYTHON) $(CURDIR)/scripts/gds_digest.py sdfec.gds && sha256sum $(COMPACT_SPEF_DIGESTED); } \
	  > $(COMPACT_HANDOFF)/sdfec_digests.txt.new
	@mv $(COMPACT_HANDOFF)/sdfec_digests.txt.new $(COMPACT_HANDOFF)/sdfec_digests.txt
	@mkdir -p $(COMPACT_HANDOFF)/views
	for mode in func shift; do \
	  sed -e "1s/^# generated-by: .*/# SDC of the $$mode mode of release 3.1, written by make compact-views from the final layout/" \
	    $(COMPACT_HANDOFF)/sdfec_$$mode.sdc > $(COMPACT_HANDOFF)/views/sdfec_$$mode.sdc; \
	done
	for view in sdfec.v sdfec_digests.txt; do cp $(COMPACT_HANDOFF)/$$view $(COMPACT_VIEWS)/; done
	cp $(COMPACT_HANDOFF)/views/sdfec_func.sdc $(COMPACT_HANDOFF)/views/sdfec_shift.sdc $(COMPACT_VIEWS)/

equiv-compact-placed:
	$(COMPACT_MAKE) equiv-lp-placed

ci-compact-early: compact-place
	$(call ci_signoff,--early $(COMPACT_BUILD)/place/sdfec.def,ci-compact-early,signoff/sdfec_1200_compact.toml)

endif

# figures of a 3.1 layout for its run record, from the layouts already built: the worst path into
# each unit at placement by 2.1's script, the wires across the check memory's column at global
# route, and, where the layout is routed, the stop path on the flow's extraction, the hold buffers
# at the macro inputs and the deferred hold before and after the routed repair. COMPACT_RECORD_BASE=1
# writes the same for release 3.0's layout in build/lp, which the records compare with.
COMPACT_RECORDS = $(abspath $(COMPACT_BUILD))/reports/records

define compact_records_of
	@mkdir -p $(3)
	cd $(1) && env UNIT_DB=$(2)/place/sdfec.odb UNIT_OUT=$(3)/units.tsv $(LAYOUT) scripts/unit_paths.tcl > $(3)/units.log 2>&1 \
	  || { tail -n 20 $(3)/units.log; exit 1; }
	cd $(1) && env COLUMN_DB=$(2)/route_global/sdfec.odb COLUMN_OUT=$(3)/column.tsv $(LAYOUT) $(CURDIR)/compact/column_usage.tcl \
	  > $(3)/column.log 2>&1 || { tail -n 20 $(3)/column.log; exit 1; }
	if [ -f $(2)/final/sdfec.odb ]; then \
	  cd $(1) && env STOP_STAGE=final STOP_SOURCE=$(2)/final/sdfec.odb STOP_SPEF=$(2)/final/sdfec.spef STOP_OUT=$(3)/stop.tsv \
	    STOP_REPORT=$(3)/stop.rpt $(LAYOUT) $(CURDIR)/lp/stop_path.tcl > $(3)/stop.log 2>&1 || { tail -n 20 $(3)/stop.log; exit 1; }; \
	  cd $(CURDIR) && $(PYTHON) lp/hold_buffers.py --netlist $(2)/final/sdfec.v $(LP_MACROS) > $(3)/hold_buffers.txt; \
	fi
	column -t -s $$'\t' $(3)/units.tsv
	cat $(3)/column.tsv
	if [ -f $(3)/stop.tsv ]; then tail -n 1 $(3)/stop.log $(3)/hold_buffers.txt; fi
endef

ifndef GRADE_INNER
.PHONY: compact-records
compact-records:
ifdef COMPACT_RECORD_BASE
	$(call compact_records_of,$(abspath $(LP_ROOT)),$(LP_FLOW),$(LP_FLOW)/reports/records)
else
	$(call compact_records_of,$(abspath $(COMPACT_BUILD))/root,$(abspath $(COMPACT_BUILD)),$(COMPACT_RECORDS))
endif
endif
