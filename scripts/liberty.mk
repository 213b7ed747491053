# the hand-off Liberty views against flat timing of the final netlist on its own parasitics
LIBERTY_CORNERS := SS TT FF
LIBERTY_LIMIT_PS := 10
LIBERTY_TIMEOUT := 900
LIBERTY_VIEWS := views
LIBERTY_NETLIST = $(FLOW_BUILD)/handoff/sdfec.v
LIBERTY_PARASITICS = $(FLOW_BUILD)/handoff
LIBERTY_BUILD = $(CHECK_BUILD)/liberty

# the shift models of a release that hands them over, against flat timing in shift mode
LIBERTY_SHIFT_VIEWS = $(LIBERTY_VIEWS)
LIBERTY_SHIFT_BUILD = $(CHECK_BUILD)/liberty_shift

.PHONY: check-liberty check-liberty-shift

check-liberty:
	$(PYTHON) scripts/liberty_match.py --netlist $(LIBERTY_NETLIST) \
	  $(foreach corner,$(LIBERTY_CORNERS),--corner $(corner)=$(LIBERTY_VIEWS)/sdfec_$(corner).lib,$(LIBERTY_PARASITICS)/sdfec_$(corner).spef) \
	  --limit $(LIBERTY_LIMIT_PS) --timeout $(LIBERTY_TIMEOUT) --work $(LIBERTY_BUILD)

check-liberty-shift:
	$(PYTHON) scripts/liberty_match.py --mode shift --netlist $(LIBERTY_NETLIST) \
	  $(foreach corner,$(LIBERTY_CORNERS),--corner $(corner)=$(LIBERTY_SHIFT_VIEWS)/sdfec_shift_$(corner).lib,$(LIBERTY_PARASITICS)/sdfec_$(corner).spef) \
	  --limit $(LIBERTY_LIMIT_PS) --timeout $(LIBERTY_TIMEOUT) --work $(LIBERTY_SHIFT_BUILD)
