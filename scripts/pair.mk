# two copies abutted west to east, from the final layout and the hand-off views
PAIR_BUILD := build/pair
PAIR_VIEWS = $(FLOW_BUILD)/handoff
PAIR_LEF = $(PAIR_VIEWS)/sdfec.lef
PAIR_GDS = $(FLOW_BUILD)/final/sdfec.gds
PAIR_DEF = $(FLOW_BUILD)/final/sdfec.def
PAIR_NETLIST = $(FLOW_BUILD)/final/sdfec.v
PAIR_LIBERTY = $(PAIR_VIEWS)/sdfec_{corner}.lib
PAIR_SPEF = $(PAIR_VIEWS)/sdfec_{corner}.spef
# ps by which the east copy's clocks arrive after the west copy's
PAIR_OFFSET := 0
PAIR_TIMEOUT := 900

.PHONY: check-abutment check-pair-timing

check-abutment:
	$(GDS_PYTHON) scripts/abutment.py --lef $(PAIR_LEF) --gds $(PAIR_GDS) --def $(PAIR_DEF) \
	  --technology $(PLATFORM_DIR)/KLayout/asap7.lyt --tech-lef $(firstword $(LEFS)) $(addprefix --cell-lef ,$(LEFS)) \
	  --pair-gds $(PAIR_BUILD)/sdfec_pair.gds --report $(PAIR_BUILD)/abutment.txt

check-pair-timing:
	$(PYTHON) scripts/pair_timing.py --netlist $(PAIR_NETLIST) --liberty '$(PAIR_LIBERTY)' --spef '$(PAIR_SPEF)' \
	  --sdc scripts/pair.sdc --offset $(PAIR_OFFSET) --timeout $(PAIR_TIMEOUT) --work $(PAIR_BUILD)/timing
