include tools/tools.mk
include flow/flow.mk

.PHONY: synth synth-modules floorplan place reports flow-ci

synth: $(FLOW_BUILD)/synth/sdfec.v $(FLOW_BUILD)/synth/cells.txt

synth-modules: $(FLOW_BUILD)/synth_modules/module_usage.txt

floorplan: $(FLOW_BUILD)/pdn/sdfec.odb

place: $(FLOW_BUILD)/place/sdfec.odb $(FLOW_BUILD)/place/cells.txt

reports: $(REPORT_FILES) $(FLOW_BUILD)/reports/congestion.png $(FLOW_BUILD)/reports/sdfec.png
	@cat $(REPORT_FILES)

flow-ci: $(FLOW_BUILD)/synth/cells.txt $(FLOW_BUILD)/place/cells.txt $(FLOW_BUILD)/checks/func.txt $(FLOW_BUILD)/checks/shift.txt $(FLOW_BUILD)/checks/floorplan.txt
