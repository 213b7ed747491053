# no bytecode cache in the checkout: the grade's and 2.1's root stamps list every file of flow/ and scripts/
export PYTHONDONTWRITEBYTECODE := 1

include tools/tools.mk
include flow/flow.mk
include eco/eco.mk
include scripts/checks.mk
include tools/equiv.mk
include flow/handoff.mk
include scripts/pair.mk
include scripts/liberty.mk
include grade/grade.mk
include spare/spare.mk
include eco/freeze/freeze.mk
include lp/lp.mk
include lp/records_hold.mk
include lp/gate_check.mk
include compact/compact.mk
include mend/mend.mk
include mend/mend33.mk
include mend/mend12.mk

.PHONY: synth synth-modules floorplan place reports flow-ci

synth: $(FLOW_BUILD)/synth/sdfec.v $(FLOW_BUILD)/synth/cells.txt

synth-modules: $(FLOW_BUILD)/synth_modules/module_usage.txt

floorplan: $(FLOW_BUILD)/pdn/sdfec.odb

place: $(FLOW_BUILD)/place/sdfec.odb $(FLOW_BUILD)/place/cells.txt

reports: $(REPORT_FILES) $(FLOW_BUILD)/reports/congestion.png $(FLOW_BUILD)/reports/sdfec.png
	@cat $(REPORT_FILES)

flow-ci: $(FLOW_BUILD)/synth/cells.txt $(FLOW_BUILD)/place/cells.txt $(FLOW_BUILD)/checks/func.txt $(FLOW_BUILD)/checks/shift.txt $(FLOW_BUILD)/checks/floorplan.txt

# equivalence of the synthesized and the placed netlist to the RTL
.PHONY: equiv ci ci-function ci-eco ci-early ci-grade ci-grade-early ci-spare-early ci-model ci-units ci-units-eco ci-units-grade \
  ci-freeze ci-units-freeze ci-freeze-model ci-lp ci-lp-bench ci-lp-early

equiv: equiv-synth equiv-placed

# the test of every landing
CI_RUNS := build/signoff-runs
CI_LOGS := build/ci-logs
CI_CORES := 4
CI_RELEASED_CHECKS := lock,design,bench
CI_GRADE_CHECKS := lock,design,bench,mutants,coverage

# a partial sign-off run passes on the verdict SIGNOFF PARTIAL with no failed check
define ci_signoff
	@mkdir -p $(CI_RUNS)
	signoff run $(or $(3),signoff/sdfec.toml) -j $(CI_CORES) $(1) --out $(CI_RUNS)/$(2) 2>&1 | tee $(CI_RUNS)/$(2).txt
	@tail -n 1 $(CI_RUNS)/$(2).txt | grep -q '^SIGNOFF PARTIAL' && ! grep -q '^FAIL' $(CI_RUNS)/$(2).txt \
	  || { echo "$(2): no clean SIGNOFF PARTIAL"; exit 1; }
endef

# every release keeps its bench, and the grade and release 3.2 have the bench, mutants and coverage. The flow through placement with its checks, the early sign-off and equivalence of the
# placed netlist run on release 3.2, the grade's current base: its flow is 3.1's, 3.0's in a smaller
# outline, and the layouts of 2.1, 3.0 and 3.1 are frozen, so that a change of the flow is seen where
# it still builds a layout.
#
# the parts run in lanes, each a serial make of its own with its log in build/ci-logs. Two makes
# that build one folder at once corrupt it, so the patched sources and the folder of 3.2 are made
# before the lanes start, and no target is built by two lanes. Synthesis and placement of 3.2 take
# 8 threads, a sign-off run its -j and a unit bench's build 4. To keep CI within 14 threads, the
# placed checks and the released benches start when placement ends, and the last unit benches when
# the placed checks end.
CI_LANES := place placed lp grade released units
CI_LANE_place := mend-flow-ci
CI_LANE_placed := mend-checks-placed ci-mend-early equiv-mend-placed
CI_LANE_lp := ci-mend CI_CORES=3
CI_LANE_grade := ci-grade CI_CORES=3
CI_LANE_released := ci-function ci-eco ci-freeze ci-lp-bench ci-mend12 ci-mend33 ci-model ci-freeze-model ci-units ci-units-eco ci-units-grade
CI_LANE_units := ci-units-freeze lp-units-test lp-gate-check-test

ci: lp-source eco-source grade-source freeze-source mend-source mend-root mend12-source mend33-source
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	@run_lane() { \
	  name=$$1; shift; start=$$(date +%s); status=0; \
	  echo "ci: lane $$name: $$*"; \
	  $(MAKE) --no-print-directory -j 1 -k "$$@" > $(CI_LOGS)/$$name.txt 2>&1 || status=$$?; \
	  echo "$$status $$(( $$(date +%s) - start ))" > $(CI_LOGS)/$$name.status; \
	}; \
	start=$$(date +%s); \
	run_lane place $(CI_LANE_place) & place=$$!; \
	run_lane lp $(CI_LANE_lp) & \
	run_lane grade $(CI_LANE_grade) & \
	wait $$place; \
	run_lane placed $(CI_LANE_placed) & placed=$$!; \
	run_lane released $(CI_LANE_released) & \
	wait $$placed; \
	run_lane units $(CI_LANE_units) & \
	wait; \
	failed=0; \
	for name in $(CI_LANES); do \
	  status=lost; seconds=0; \
	  if [ -s $(CI_LOGS)/$$name.status ]; then read status seconds < $(CI_LOGS)/$$name.status; fi; \
	  time=$$(printf '%d min %02d s' $$((seconds / 60)) $$((seconds % 60))); \
	  if [ "$$status" = 0 ]; then \
	    echo "PASS $$name in $$time"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "FAIL $$name in $$time (exit $$status), the end of $(CI_LOGS)/$$name.txt:"; \
	    tail -n 40 $(CI_LOGS)/$$name.txt | sed 's/^/  /'; \
	  fi; \
	done; \
	seconds=$$(( $$(date +%s) - start )); \
	printf 'ci: %d of %d lanes failed, %d min %02d s\n' $$failed $(words $(CI_LANES)) $$((seconds / 60)) $$((seconds % 60)); \
	[ $$failed -eq 0 ]

ci-function:
	$(call ci_signoff,--only $(CI_RELEASED_CHECKS),ci-function)

# the patched bench of 1.1 on the patched RTL
ci-eco: eco-source
	$(call ci_signoff,--only $(CI_RELEASED_CHECKS),ci-eco,signoff/sdfec_eco.toml)

ci-early: $(FLOW_BUILD)/place/sdfec.odb
	$(call ci_signoff,--early $(FLOW_BUILD)/place/sdfec.def,ci-early)

# the 1.1 bench on the grade's RTL
ci-grade: grade-source
	$(call ci_signoff,--only $(CI_GRADE_CHECKS),ci-grade,signoff/sdfec_1200.toml)

ci-grade-early: grade-place
	$(call ci_signoff,--early $(GRADE_BUILD)/place/sdfec.def,ci-grade-early,signoff/sdfec_1200.toml)

ci-spare-early: spare-place
	$(call ci_signoff,--early $(SPARE_BUILD)/place/sdfec.def,ci-spare-early,signoff/sdfec_1200_spare.toml)

# the locked 2.2 bench, mutants and coverage on the RTL of 3.0, and its bench alone
ci-lp: lp-source
	$(call ci_signoff,--only $(CI_GRADE_CHECKS),ci-lp,signoff/sdfec_1200_lp.toml)

ci-lp-bench: lp-source
	$(call ci_signoff,--only $(CI_RELEASED_CHECKS),ci-lp-bench,signoff/sdfec_1200_lp.toml)

ci-lp-early: lp-place
	$(call ci_signoff,--early $(LP_BUILD)/place/sdfec.def,ci-lp-early,signoff/sdfec_1200_lp.toml)

ci-model:
	$(PYTHON) -m model.selftest

ci-units:
	env SIMULATOR="$(SIMULATOR)" UNIT_BUILD=$(abspath $(CHECK_BUILD))/units tests/units/run.sh all

# the patched copy's unit benches on the patched RTL
ci-units-eco: eco-source
	env SIMULATOR="$(SIMULATOR)" UNIT_BUILD=$(abspath $(CHECK_BUILD))/units-eco $(ECO_SOURCE)/tests/units/run.sh all

# the bench and unit benches of 2.2 on its patched RTL; the edit list and its equivalence need the
# routed 2.1 layout, so they run in make signoff
ci-freeze: freeze-source
	$(call ci_signoff,--only $(CI_RELEASED_CHECKS),ci-freeze,signoff/sdfec_1200_eco.toml)

ci-units-freeze: freeze-source
	env SIMULATOR="$(SIMULATOR)" UNIT_BUILD=$(abspath $(CHECK_BUILD))/units-freeze $(FREEZE_SOURCE)/tests/units/run.sh all

# the step that sets 2.2's timing model to the timer's margins, on a small model and bad reports
ci-freeze-model:
	$(PYTHON) eco/freeze/test_model_fix.py

ci-units-grade: grade-source
	env SIMULATOR="$(SIMULATOR)" UNIT_BUILD=$(abspath $(CHECK_BUILD))/units-grade $(GRADE_SOURCE)/tests/units/run.sh all

# clock tree, routing, fill, GDS and the final netlist
.PHONY: cts route final gds signoff

cts: $(FLOW_BUILD)/cts/sdfec.odb

route: $(FLOW_BUILD)/route_detail/sdfec.odb $(FLOW_BUILD)/repair/cells.txt $(FLOW_BUILD)/reports/route_congestion.png

final: $(FLOW_BUILD)/final/sdfec.odb $(FLOW_BUILD)/final/sdfec.v $(FLOW_BUILD)/final/cells.txt $(FLOW_BUILD)/reports/routed.png

gds: $(FLOW_BUILD)/final/sdfec.gds

# hand-off views of the final database
.PHONY: handoff

handoff: $(HANDOFF_BUILT) $(HANDOFF_VIEWS)

# the sign-off verdicts of every release, 1.0 to 3.3 (doc/releases.rst), two at a time with a
# log each, then the project's own checks of what they do not measure. A sign-off run holds up to about 10 GB, and four at once
# ran this 47 GB machine out of memory.
SIGNOFF_CONFIGURATIONS := sdfec sdfec_eco sdfec_1200 sdfec_1200_spare sdfec_1200_eco sdfec_1200_lp sdfec_1200_compact \
  sdfec_1200_mend sdfec_mend sdfec_1200_lp_mend
SIGNOFF_PARALLEL := 2
SIGNOFF_CORES := 6
SIGNOFF_LOGS := build/signoff-logs

signoff: final gds handoff eco eco-views grade grade-views spare spare-views freeze-views lp lp-views compact compact-views \
  mend mend-views mend12 mend12-views mend33 mend33-views
	failed=0; pids=; running=0; mkdir -p $(SIGNOFF_LOGS); \
	for name in $(SIGNOFF_CONFIGURATIONS); do \
	  signoff run signoff/$$name.toml -j $(SIGNOFF_CORES) > $(SIGNOFF_LOGS)/$$name.txt 2>&1 & pids="$$pids $$!"; \
	  running=$$((running + 1)); \
	  if [ $$running -ge $(SIGNOFF_PARALLEL) ]; then \
	    for pid in $$pids; do wait $$pid || failed=1; done; pids=; running=0; \
	  fi; \
	done; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	for name in $(SIGNOFF_CONFIGURATIONS); do cat $(SIGNOFF_LOGS)/$$name.txt; done; \
	$(MAKE) checks || failed=1; \
	$(MAKE) eco-checks || failed=1; \
	$(MAKE) equiv-eco || failed=1; \
	$(MAKE) grade-checks || failed=1; \
	$(MAKE) spare-checks || failed=1; \
	$(MAKE) freeze-checks || failed=1; \
	$(MAKE) equiv-freeze || failed=1; \
	$(MAKE) lp-checks || failed=1; \
	$(MAKE) lp-units-test || failed=1; \
	$(MAKE) lp-gate-check-test || failed=1; \
	$(MAKE) compact-checks || failed=1; \
	$(MAKE) mend-checks || failed=1; \
	$(MAKE) mend12-checks || failed=1; \
	$(MAKE) mend33-checks || failed=1; \
	exit $$failed
