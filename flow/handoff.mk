# hand-off views of the final database
HANDOFF := $(FLOW_BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_FINAL := $(FLOW_BUILD)/final/sdfec.odb

HANDOFF_BUILT := $(addprefix $(HANDOFF)/,sdfec.gds sdfec.lef sdfec.v sdfec_pins.csv \
  $(foreach corner,$(HANDOFF_CORNERS),sdfec_$(corner).lib sdfec_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),sdfec_$(mode).sdc))
HANDOFF_VIEWS := $(addprefix views/,sdfec.lef sdfec_pins.csv $(foreach corner,$(HANDOFF_CORNERS),sdfec_$(corner).lib))

# a hand-off step runs with a log and a time limit, and adds its time to the hand-off's times.txt
define handoff_step
	@mkdir -p $(HANDOFF)/logs $(HANDOFF)/work
	@echo "== handoff $(1)"
	@start=$$(date +%s%N); \
	if ! timeout $(STAGE_TIMEOUT) $(2) > $(HANDOFF)/logs/$(1).log 2>&1; then \
	  tail -n 30 $(HANDOFF)/logs/$(1).log; echo "handoff $(1) failed, see $(HANDOFF)/logs/$(1).log"; exit 1; \
	fi; \
	printf '%-14s %6.1f s\n' $(1) $$(( ($$(date +%s%N) - start) / 1000000 ))e-3 | tee -a $(HANDOFF)/logs/times.txt
endef

# the stamps take the final database by content and do not make it, so make handoff never lays
# the block out again. make signoff does, and there the stamps wait for it, also with -j.
define handoff_final
	@test -f $(1) || { echo "no $(1): make final and make gds come first"; exit 1; }
endef

HANDOFF_STAMPS := $(addprefix $(HANDOFF)/stamps/,lef copies $(addprefix timing_,$(HANDOFF_CORNERS)) \
  $(addprefix sdc_,$(HANDOFF_MODES)))
.PRECIOUS: $(HANDOFF_STAMPS)
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
$(HANDOFF_STAMPS): | final gds
endif

# abstract, checked for its pins, supply straps and blocked layers, and the pin order from it
$(HANDOFF)/stamps/lef: FORCE
	$(call handoff_final,$(HANDOFF_FINAL))
	@$(STAMP) $@ $(HANDOFF_FINAL) $(COMMON_TCL) flow/handoff_lef.tcl flow/handoff_views.py "tool=$(LAYOUT_VERSION)"

$(HANDOFF)/sdfec.lef: $(HANDOFF)/stamps/lef
	$(call handoff_step,lef,$(LAYOUT) flow/handoff_lef.tcl)
	$(PYTHON) flow/handoff_views.py lef --raw $(HANDOFF)/work/sdfec.lef --out $@.new
	@mv $@.new $@

$(HANDOFF)/sdfec_pins.csv: $(HANDOFF)/sdfec.lef
	$(PYTHON) flow/handoff_views.py pins --lef $< --out $@.new
	@mv $@.new $@

# parasitics and timing model, one corner a session, from the func constraints without drivers and loads
$(HANDOFF)/stamps/timing_%: FORCE
	$(call handoff_final,$(HANDOFF_FINAL))
	@$(STAMP) $@ $(HANDOFF_FINAL) $(SDC_FILES) flow/handoff_model.sdc flow/corners.tcl flow/handoff_timing.tcl \
	  flow/handoff_views.py "tool=$(LAYOUT_VERSION)" "corner=$*"

$(HANDOFF)/sdfec_%.lib $(HANDOFF)/sdfec_%.spef: $(HANDOFF)/stamps/timing_%
	$(call handoff_step,timing_$*,env HANDOFF_CORNER=$* $(LAYOUT) flow/handoff_timing.tcl)
	$(PYTHON) flow/handoff_views.py liberty --raw $(HANDOFF)/work/sdfec_$*.lib --latency $(HANDOFF)/work/latency_$*.txt --missed $(HANDOFF)/work/missed_$*.txt \
	  --out $(HANDOFF)/sdfec_$*.lib.new
	@mv $(HANDOFF)/sdfec_$*.lib.new $(HANDOFF)/sdfec_$*.lib

# constraints of each mode as the timer holds them, written at the typical corner on its parasitics
$(HANDOFF)/stamps/sdc_%: FORCE
	$(call handoff_final,$(HANDOFF_FINAL))
	@$(STAMP) $@ $(HANDOFF_FINAL) $(SDC_FILES) flow/corners.tcl flow/handoff_sdc.tcl "tool=$(LAYOUT_VERSION)" "mode=$*"

$(HANDOFF)/sdfec_%.sdc: $(HANDOFF)/stamps/sdc_% $(HANDOFF)/sdfec_TT.spef
	$(call handoff_step,sdc_$*,env HANDOFF_MODE=$* $(LAYOUT) flow/handoff_sdc.tcl)

# layout and netlist as signed off
$(HANDOFF)/stamps/copies: FORCE
	$(call handoff_final,$(FLOW_BUILD)/final/sdfec.gds)
	$(call handoff_final,$(FLOW_BUILD)/final/sdfec.v)
	@$(STAMP) $@ $(FLOW_BUILD)/final/sdfec.gds $(FLOW_BUILD)/final/sdfec.v

$(HANDOFF)/sdfec.gds $(HANDOFF)/sdfec.v: $(HANDOFF)/stamps/copies
	cp $(FLOW_BUILD)/final/$(@F) $@.new
	@mv $@.new $@

# the committed copies
views/%: $(HANDOFF)/%
	@mkdir -p views
	cp $< $@
