# hold paths into the posterior macros and the stop path of 2.1 and 3.0, from the layouts and netlists
# already built; nothing here builds, so a missing or changed database stops the rule
ifndef GRADE_INNER

HOLD_RECORDS := $(LP_FLOW)/reports/hold_stop
HOLD_DETAIL_PIN := gen_post[5].u_post.u_macro/wdata_in[7]

# final DEFs of runs 15 and 19, by their sha256 prefixes
HOLD_DEF_2.1 := b8eb90204df4
HOLD_DEF_3.0 := db8d15141b8f

# the sign-off's extraction serves every corner, so 2.1's power run kept it as TT alone
HOLD_SIGNOFF_SPEF_2.1 := $(abspath build/signoff-spare-power/parasitics/TT.spef)
HOLD_SIGNOFF_SPEF_3.0 := $(abspath build/signoff-lp/parasitics/FF.spef)

# $(1) root folder, $(2) flow folder, $(3) release
define hold_records_of
	test "$$(sha256sum $(2)/final/sdfec.def | cut -c1-12)" = "$(HOLD_DEF_$(3))" \
	  || { echo "FAIL $(3): $(2)/final/sdfec.def is not the signed-off layout $(HOLD_DEF_$(3))"; exit 1; }
	for file in $(1)/constraints/sdfec_func.sdc $(2)/synth/sdfec.v $(2)/place/sdfec.odb $(2)/place/sdfec.def $(2)/repair/sdfec.odb \
	  $(2)/repair/sdfec.def $(2)/route_global/sdfec.odb $(2)/final/sdfec.odb $(2)/final/sdfec.spef $(2)/final/sdfec.v \
	  $(HOLD_SIGNOFF_SPEF_$(3)); do \
	  test -s $$file || { echo "FAIL $(3): no $$file, and this rule does not rebuild it"; exit 1; }; \
	done
	cd $(1) && for view in final:final:$(2)/final/sdfec.spef: signoff:final:$(HOLD_SIGNOFF_SPEF_$(3)): \
	  route:route_global::global_routing repair:repair::placement; do \
	  IFS=: read label stage spef estimate <<< "$$view"; \
	  env HOLD_DB=$(2)/$$stage/sdfec.odb HOLD_SPEF=$$spef HOLD_ESTIMATE=$$estimate HOLD_CORNER=FF \
	    HOLD_OUT=$(HOLD_RECORDS)/hold_$(3)_$$label.tsv HOLD_DETAIL_PIN='$(HOLD_DETAIL_PIN)' \
	    HOLD_DETAIL=$(HOLD_RECORDS)/hold_$(3)_$$label.rpt $(LAYOUT) $(CURDIR)/lp/hold_compare.tcl \
	    > $(HOLD_RECORDS)/hold_$(3)_$$label.log 2>&1 || { tail -n 20 $(HOLD_RECORDS)/hold_$(3)_$$label.log; exit 1; }; \
	  tail -n 1 $(HOLD_RECORDS)/hold_$(3)_$$label.log; \
	done
	cd $(1) && for stage in synth place final; do \
	  source=$(2)/$$stage/sdfec.odb; \
	  if [ $$stage = synth ]; then source=$(2)/synth/sdfec.v; fi; \
	  env STOP_STAGE=$$stage STOP_SOURCE=$$source STOP_SPEF=$(2)/final/sdfec.spef \
	    STOP_OUT=$(HOLD_RECORDS)/stop_$(3)_$$stage.tsv STOP_REPORT=$(HOLD_RECORDS)/stop_$(3)_$$stage.rpt \
	    $(LAYOUT) $(CURDIR)/lp/stop_path.tcl > $(HOLD_RECORDS)/stop_$(3)_$$stage.log 2>&1 \
	    || { tail -n 20 $(HOLD_RECORDS)/stop_$(3)_$$stage.log; exit 1; }; \
	  tail -n 1 $(HOLD_RECORDS)/stop_$(3)_$$stage.log; \
	done
	$(PYTHON) lp/hold_buffers.py --netlist $(2)/final/sdfec.v $(LP_MACROS) > $(HOLD_RECORDS)/buffers_$(3).txt
endef

.PHONY: lp-records-hold

lp-records-hold:
	@mkdir -p $(HOLD_RECORDS)
	$(call hold_records_of,$(SPARE_ROOT),$(SPARE_FLOW),2.1)
	$(call hold_records_of,$(LP_ROOT),$(LP_FLOW),3.0)
	$(PYTHON) lp/hold_compare.py --names 2.1 3.0 \
	  $(foreach view,final signoff route repair,--view $(view) $(HOLD_RECORDS)/hold_2.1_$(view).tsv $(HOLD_RECORDS)/hold_3.0_$(view).tsv) \
	  --repair-def $(SPARE_FLOW)/repair/sdfec.def $(LP_FLOW)/repair/sdfec.def --attribute final > $(HOLD_RECORDS)/hold_compare.txt
	$(PYTHON) lp/stop_path.py --names 2.1 3.0 --netlist $(SPARE_FLOW)/synth/sdfec.v $(LP_FLOW)/synth/sdfec.v \
	  --place-def $(SPARE_FLOW)/place/sdfec.def $(LP_FLOW)/place/sdfec.def \
	  $(foreach stage,synth place final,--$(stage) $(HOLD_RECORDS)/stop_2.1_$(stage).tsv $(HOLD_RECORDS)/stop_3.0_$(stage).tsv) \
	  > $(HOLD_RECORDS)/stop_path.txt
	cat $(HOLD_RECORDS)/hold_compare.txt $(HOLD_RECORDS)/stop_path.txt
	tail -n 1 $(HOLD_RECORDS)/buffers_2.1.txt $(HOLD_RECORDS)/buffers_3.0.txt

endif
