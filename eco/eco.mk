# release 1.1: the LAST_STATUS change as an ECO on the routed 1.0 database
ECO_BUILD := build/eco
ECO_SOURCE := $(ECO_BUILD)/src
ECO_PATCH := eco/last_status.patch
ECO_START := $(FLOW_BUILD)/final/sdfec.odb
ECO_VIEWS := views/1.1

# registers that the patch adds or alters; cones.py fails on a new register missing here
ECO_REGISTERS := u_axi.last_status* u_axi.read_data* u_axi.read_ready u_axi.read_status* u_axi.write_ready \
  u_axi.write_status*

# each added flop joins a free clk leaf and a scan chain, a few to each at most
ECO_LEAF_SINKS := 4
ECO_CHAIN_FLOPS := 8
ECO_SCAN_BUFFER := BUFx2_ASAP7_75t_R
ECO_SETTINGS = "leaf_sinks=$(ECO_LEAF_SINKS)" "chain_flops=$(ECO_CHAIN_FLOPS) $(ECO_SCAN_BUFFER)" "margins=$(SETUP_MARGIN) $(HOLD_MARGIN)" \
  "registers=$(ECO_REGISTERS)"
ECO_ENV = env FLOW_BUILD=$(ECO_BUILD) ECO_BUILD=$(ECO_BUILD) ECO_START_DB=$(ECO_START) ECO_PATCH=$(ECO_BUILD)/patch/cones.tcl \
  ECO_CHAINS=$(FLOW_BUILD)/global/scan_chains.txt ECO_LEAF_SINKS=$(ECO_LEAF_SINKS) ECO_CHAIN_FLOPS=$(ECO_CHAIN_FLOPS) ECO_SCAN_BUFFER=$(ECO_SCAN_BUFFER) \
  ECO_HOLD_MARGIN=$(HOLD_MARGIN)

ECO_HANDOFF_BUILT = $(subst $(FLOW_BUILD)/,$(ECO_BUILD)/,$(HANDOFF_BUILT))

# the hand-off rules run again with FLOW_BUILD at the ECO's folder, where these rules stay out
ifneq ($(FLOW_BUILD),$(ECO_BUILD))

# an ECO stage runs with a log and a time limit, and adds its time to the ECO's times.txt
define eco_stage
	@mkdir -p $(ECO_BUILD)/logs
	@echo "== eco $(1)"
	@start=$$(date +%s%N); \
	if ! timeout $(STAGE_TIMEOUT) $(2) > $(ECO_BUILD)/logs/$(1).log 2>&1; then \
	  tail -n 30 $(ECO_BUILD)/logs/$(1).log; echo "eco $(1) failed, see $(ECO_BUILD)/logs/$(1).log"; exit 1; \
	fi; \
	printf '%-12s %6.1f s\n' $(1) $$(( ($$(date +%s%N) - start) / 1000000 ))e-3 | tee -a $(ECO_BUILD)/logs/times.txt
endef

.PHONY: eco eco-source eco-views eco-checks

eco: $(ECO_BUILD)/final/sdfec.odb $(ECO_BUILD)/final/sdfec.v $(ECO_BUILD)/final/sdfec.gds $(ECO_BUILD)/final/cells.txt \
  $(ECO_BUILD)/synth/sdfec.v $(ECO_BUILD)/frozen.toml $(ECO_BUILD)/reports/routed.png

eco-source: $(ECO_SOURCE)/rtl/files.f

# patched copies of the RTL, the bench and the unit benches, with the models that the units take
$(ECO_BUILD)/stamps/source: FORCE
	@$(STAMP) $@ $(ECO_PATCH) $(RTL_SOURCES) $(FILELIST) tb/sdfec_tb.sv $(wildcard tests/units/*) $(wildcard sim/*.v)

$(ECO_SOURCE)/rtl/files.f: $(ECO_BUILD)/stamps/source
	rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)/tests
	cp -r rtl tb sim $(ECO_SOURCE)/
	cp -r tests/units $(ECO_SOURCE)/tests/
	patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $(ECO_PATCH)
	sed -e 's#^rtl/#$(ECO_SOURCE)/rtl/#' $(FILELIST) > $(ECO_SOURCE)/files.f

# synthesis of the patched RTL as a whole, which gives the new cones
$(ECO_BUILD)/stamps/synth: $(ECO_SOURCE)/rtl/files.f FORCE
	@$(STAMP) $@ $(ECO_SOURCE)/files.f $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(RTL_SOURCES)) $(SDC_FILES) tools/synth.tcl "tool=$(SYNTH_VERSION)"

$(ECO_BUILD)/resynth/sdfec.v: $(ECO_BUILD)/stamps/synth
	@mkdir -p $(ECO_BUILD)/resynth
	$(call eco_stage,synth,$(SYNTH) $(ECO_SOURCE)/files.f constraints/sdfec_func.sdc $(ECO_BUILD)/resynth)

# the patch: cones of the listed registers, down to frozen nets of the same structure
$(ECO_BUILD)/patch/cones.tcl: $(ECO_BUILD)/resynth/sdfec.v $(FLOW_BUILD)/synth/sdfec.v $(FLOW_BUILD)/final/sdfec.v eco/cones.py
	@mkdir -p $(ECO_BUILD)/patch
	$(PYTHON) eco/cones.py --start $(FLOW_BUILD)/synth/sdfec.v --routed $(FLOW_BUILD)/final/sdfec.v \
	  --new $(ECO_BUILD)/resynth/sdfec.v $(foreach register,$(ECO_REGISTERS),--register '$(register)') \
	  --tcl $@.new --report $(ECO_BUILD)/patch/cones.txt
	@mv $@.new $@

# the reference netlist of 1.1: the frozen synthesized netlist with the patch
$(ECO_BUILD)/synth/sdfec.v: $(ECO_BUILD)/patch/cones.tcl eco/patch.tcl eco/netlist.tcl
	@mkdir -p $(ECO_BUILD)/synth
	$(call eco_stage,netlist_patch,env ECO_START_NETLIST=$(FLOW_BUILD)/synth/sdfec.v ECO_PATCH=$< ECO_NETLIST=$@ \
	  $(LAYOUT) eco/netlist.tcl)

# the layout change, from the routed 1.0 database to a global route of the changed nets
$(ECO_BUILD)/stamps/layout: $(ECO_BUILD)/patch/cones.tcl FORCE
	@$(STAMP) $@ $< $(ECO_START) $(FLOW_BUILD)/global/scan_chains.txt $(SDC_FILES) flow/corners.tcl eco/patch.tcl \
	  eco/layout.tcl $(ECO_SETTINGS) $(ROUTE_SETTINGS) "tool=$(LAYOUT_VERSION)"

$(ECO_BUILD)/route_global/sdfec.odb: $(ECO_BUILD)/stamps/layout
	$(call eco_stage,layout,$(ECO_ENV) $(LAYOUT) eco/layout.tcl)

# detailed route, fill, the final database and its views, as in the flow
$(ECO_BUILD)/stamps/route_detail: $(ECO_BUILD)/route_global/sdfec.odb FORCE
	@$(STAMP) $@ $< $(SDC_FILES) flow/corners.tcl flow/route_detail.tcl $(ROUTE_SETTINGS)

$(ECO_BUILD)/route_detail/sdfec.odb: $(ECO_BUILD)/stamps/route_detail
	@mkdir -p $(ECO_BUILD)/route_detail
	$(call eco_stage,route_detail,$(ECO_ENV) $(LAYOUT) flow/route_detail.tcl)

$(ECO_BUILD)/stamps/fill: $(ECO_BUILD)/route_detail/sdfec.odb FORCE
	@$(STAMP) $@ $< flow/corners.tcl flow/fill.tcl "fill=$(FILL_CELLS)"

$(ECO_BUILD)/fill/sdfec.odb: $(ECO_BUILD)/stamps/fill
	@mkdir -p $(ECO_BUILD)/fill
	$(call eco_stage,fill,$(ECO_ENV) $(LAYOUT) flow/fill.tcl)

$(ECO_BUILD)/stamps/final: $(ECO_BUILD)/fill/sdfec.odb FORCE
	@$(STAMP) $@ $< $(SDC_FILES) flow/corners.tcl flow/final.tcl

$(ECO_BUILD)/final/sdfec.odb $(ECO_BUILD)/final/sdfec.def &: $(ECO_BUILD)/stamps/final
	@mkdir -p $(ECO_BUILD)/final
	$(call eco_stage,final,$(ECO_ENV) $(LAYOUT) flow/final.tcl)

$(ECO_BUILD)/final/sdfec.v: $(ECO_BUILD)/final/sdfec.odb flow/netlist.tcl
	$(call eco_stage,netlist,$(ECO_ENV) $(LAYOUT) flow/netlist.tcl)

$(ECO_BUILD)/final/cells.txt: $(ECO_BUILD)/final/sdfec.def flow/cell_report.py
	$(PYTHON) flow/cell_report.py $< --slvt-limit $(SLVT_LIMIT) --report $@.new
	@mv $@.new $@

$(ECO_BUILD)/final/sdfec.gds: $(ECO_BUILD)/final/sdfec.def flow/gds.py
	$(call eco_stage,gds,$(GDS_PYTHON) flow/gds.py --def $< $(LEF_ARGUMENTS) $(foreach gds,$(CELL_GDS),--cells $(gds)) \
	  $(foreach macro,$(MACROS),--black-box $(macro)) --technology $(PLATFORM_DIR)/KLayout/asap7.lyt --top sdfec --gds $@)

$(ECO_BUILD)/reports/routed.png: $(ECO_BUILD)/final/sdfec.def flow/picture.tcl
	@mkdir -p $(ECO_BUILD)/reports
	$(call eco_stage,routed_picture,env PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=0.25 $(PICTURE) flow/picture.tcl)

# the exceptions to the frozen placement: every cell that the ECO added or removed
$(ECO_BUILD)/frozen.toml: $(ECO_BUILD)/final/sdfec.def $(FLOW_BUILD)/final/sdfec.def eco/frozen.py
	$(PYTHON) eco/frozen.py --start $(FLOW_BUILD)/final/sdfec.def --final $(ECO_BUILD)/final/sdfec.def \
	  --physical '$(PHYSICAL_CELLS)' --out $@.new
	@mv $@.new $@

# hand-off views of 1.1, made by the 1.0 rules on the ECO's database, and their committed copies
eco-views: eco
	$(MAKE) FLOW_BUILD=$(ECO_BUILD) $(ECO_HANDOFF_BUILT)
	@mkdir -p $(ECO_VIEWS)
	for view in $(notdir $(HANDOFF_VIEWS)); do cp $(ECO_BUILD)/handoff/$$view $(ECO_VIEWS)/; done

# the project's own checks on the 1.1 layout, with every input of the 1.0 layout replaced
eco-checks:
	$(MAKE) CHECK_BUILD=build/checks-eco CHECK_RTL_ROOT=$(ECO_SOURCE) CHECK_NETLIST=$(ECO_BUILD)/final/sdfec.v \
	  CHECK_CHAINS=$(ECO_BUILD)/scan_chains.txt CHECK_START_DEF=$(FLOW_BUILD)/pdn/sdfec.def \
	  CHECK_PLACED_DEF=$(ECO_BUILD)/final/sdfec.def CHECK_CLOCK_DB=$(ECO_BUILD)/final/sdfec.odb \
	  CHECK_CLOCK_SPEF=$(ECO_BUILD)/final/sdfec.spef CHECK_CELLS_DEF=$(ECO_BUILD)/final/sdfec.def \
	  LIBERTY_VIEWS=$(ECO_VIEWS) LIBERTY_NETLIST=$(ECO_BUILD)/handoff/sdfec.v LIBERTY_PARASITICS=$(ECO_BUILD)/handoff \
	  PAIR_BUILD=build/pair-eco PAIR_VIEWS=$(ECO_BUILD)/handoff PAIR_GDS=$(ECO_BUILD)/final/sdfec.gds \
	  PAIR_DEF=$(ECO_BUILD)/final/sdfec.def PAIR_NETLIST=$(ECO_BUILD)/final/sdfec.v \
	  checks

endif
