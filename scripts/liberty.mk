# the hand-off Liberty views against flat timing of the final netlist on its own parasitics
LIBERTY_CORNERS := SS TT FF
LIBERTY_LIMIT_PS := 10
LIBERTY_TIMEOUT := 900
LIBERTY_VIEWS := views
LIBERTY_NETLIST = $(FLOW_BUILD)/handoff/sdfec.v
LIBERTY_PARASITICS = $(FLOW_BUILD)/handoff
LIBERTY_BUILD = $(CHECK_BUILD)/liberty

.PHONY: check-liberty

check-liberty:
	$(PYTHON) scripts/liberty_match.py --netlist $(LIBERTY_NETLIST) \
	  $(foreach corner,$(LIBERTY_CORNERS),--corner $(corner)=$(LIBERTY_VIEWS)/sdfec_$(corner).lib,$(LIBERTY_PARASITICS)/sdfec_$(corner).spef) \
	  --limit $(LIBERTY_LIMIT_PS) --timeout $(LIBERTY_TIMEOUT) --work $(LIBERTY_BUILD)
