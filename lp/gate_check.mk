GATE_CHECK_BUILD = $(abspath $(CHECK_BUILD))/gate-check-lp
GATE_CHECK_BENCH := lp/bench/macro_clock_check.sv
GATE_CHECK_FAULT_BENCH := lp/bench/macro_clock_fault.sv
GATE_CHECK_FAULT_RUN := +test=framing +period_ns=0.833
GATE_CHECK_FAULTS := check=u_check.u_macro posterior_write=gen_post[3].u_post.u_macro edge_read=u_edge.u_macro
GATE_CHECK_MESSAGE := access with no rising edge at the macro clock pin

# the freeze run fails in this simulator with or without the checker, at the bench's own precondition that a status
# beat differs from LAST_STATUS (cycle 8109), and passes in the sign-off's Verilator build, so it is left out here
GATE_CHECK_LEFT_OUT := +test=freeze +period_ns=0.833

ifndef GRADE_INNER

.PHONY: lp-gate-check-test

# the runs of lp/design.json with the macro clock checker added to the bench, then the shortest run with each of
# three gates held closed over one access, which the checker must report exactly once, at the macro under fault.
# The checker stays out of lp/design.json, because the sign-off's design check refuses a bind in the bench.
lp-gate-check-test: lp-source
	rm -rf $(GATE_CHECK_BUILD)
	@mkdir -p $(GATE_CHECK_BUILD)
	ls $(LP_SOURCE)/sim/*.v > $(GATE_CHECK_BUILD)/files.f
	$(PYTHON) -c 'import json; design = json.load(open("lp/design.json")); print("\n".join(design["files"] + design["bench"]["files"]))' \
	  >> $(GATE_CHECK_BUILD)/files.f
	echo $(GATE_CHECK_BENCH) >> $(GATE_CHECK_BUILD)/files.f
	$(PYTHON) -c 'import json; design = json.load(open("lp/design.json")); print("\n".join(design["bench"]["plusargs"]))' \
	  | grep -vxF -- '$(GATE_CHECK_LEFT_OUT)' > $(GATE_CHECK_BUILD)/runs.txt
	test -s $(GATE_CHECK_BUILD)/runs.txt
	@echo "LEFT OUT sdfec_tb $(GATE_CHECK_LEFT_OUT)"

	while read -r run; do \
	  name=$$(echo $$run | tr -d + | tr ' ' ,); log=$(GATE_CHECK_BUILD)/run_$$name.log; status=0; \
	  timeout 300 $(SIMULATOR) --timescale 1ns/1ps -f $(GATE_CHECK_BUILD)/files.f --top sdfec_tb $$run > $$log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ] || [ "$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1)" != "BENCH PASS" ] \
	    || grep -q "$(GATE_CHECK_MESSAGE)" $$log; then \
	    tail -n 20 $$log; echo "FAIL sdfec_tb $$run: the run does not pass with the checker"; exit 1; \
	  fi; \
	  echo "PASS sdfec_tb $$run"; \
	done < $(GATE_CHECK_BUILD)/runs.txt

	cp $(GATE_CHECK_BUILD)/files.f $(GATE_CHECK_BUILD)/fault.f
	echo $(GATE_CHECK_FAULT_BENCH) >> $(GATE_CHECK_BUILD)/fault.f
	for fault in $(GATE_CHECK_FAULTS); do \
	  gate=$${fault%%=*}; macro=sdfec_tb.dut.$${fault#*=}; log=$(GATE_CHECK_BUILD)/fault_$$gate.log; \
	  timeout 300 $(SIMULATOR) --timescale 1ns/1ps -f $(GATE_CHECK_BUILD)/fault.f --top sdfec_tb $(GATE_CHECK_FAULT_RUN) \
	    +gate_fault=$$gate > $$log 2>&1 || true; \
	  seen=$$(grep -c "$(GATE_CHECK_MESSAGE)" $$log || true); \
	  at_macro=$$(grep "$(GATE_CHECK_MESSAGE)" $$log | grep -cF "$$macro." || true); \
	  if ! grep -q "^\[.*\] FAULT $$gate gate held closed" $$log || [ "$$seen" -ne 1 ] || [ "$$at_macro" -ne 1 ] \
	    || ! grep -q '^BENCH FAIL$$' $$log; then \
	    echo "FAIL sdfec_tb +gate_fault=$$gate: the fault went unseen ($$seen reports, $$at_macro at $$macro)"; exit 1; \
	  fi; \
	  echo "PASS sdfec_tb +gate_fault=$$gate: one report at $$macro, $$(grep -E '^[0-9]+ checks failed$$' $$log)"; \
	done

endif
