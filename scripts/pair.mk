# two copies abutted west to east, from the final layout and the hand-off views
PAIR_BUILD := build/pair
PAIR_VIEWS = $(FLOW_BUILD)/handoff
PAIR_LEF = $(PAIR_VIEWS)/sdfec.lef
PAIR_GDS = $(FLOW_BUILD)/final/sdfec.gds
PAIR_DEF = $(FLOW_BUILD)/final/sdfec.def

.PHONY: check-abutment

check-abutment:
	$(GDS_PYTHON) scripts/abutment.py --lef $(PAIR_LEF) --gds $(PAIR_GDS) --def $(PAIR_DEF) \
	  --technology $(PLATFORM_DIR)/KLayout/asap7.lyt --tech-lef $(firstword $(LEFS)) $(addprefix --cell-lef ,$(LEFS)) \
	  --pair-gds $(PAIR_BUILD)/sdfec_pair.gds --report $(PAIR_BUILD)/abutment.txt

