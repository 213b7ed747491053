# the project's own checks beside sign-off
CHECK_BUILD := build/checks
export LAYOUT SIMULATOR NETLIST_SIMULATOR

# targets of the specification that sign-off does not measure
CHECK_UTILIZATION := 0.46
CHECK_SLVT_SHARE := 0.28
CHECK_INSERTION_PS := 350
CHECK_SKEW_PS := 80
CHECK_SPREAD_PS := 25
CHECK_CLOCK_TIMEOUT := 900

CHECK_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_MACRO_MODELS := sim/fakeregfile_64x64.v sim/fakeregfile_128x64.v sim/fakeram7_64x256.v
CHECK_GATE_MODEL := scripts/clock_gate_strict.v

# inputs, which tests/scripts replaces with bad ones
CHECK_RTL_ROOT = .
CHECK_NETLIST = $(CHECK_BUILD)/netlist/placed.v
CHECK_CHAINS = $(FLOW_BUILD)/global/scan_chains.txt
CHECK_START_DEF = $(FLOW_BUILD)/pdn/sdfec.def
CHECK_PLACED_DEF = $(FLOW_BUILD)/place/sdfec.def
# the latest layout with a clock tree, and the latest placed or routed DEF
CHECK_CLOCK_DB = $(firstword $(wildcard $(FLOW_BUILD)/final/sdfec.odb) $(FLOW_BUILD)/cts/sdfec.odb)
CHECK_CLOCK_SPEF = $(wildcard $(FLOW_BUILD)/final/sdfec.spef)
CHECK_CELLS_DEF = $(firstword $(wildcard $(FLOW_BUILD)/final/sdfec.def) $(FLOW_BUILD)/place/sdfec.def)

.PHONY: checks checks-placed check-scan-shift check-control-known check-utilization check-clock-tree check-slvt test-checks

checks: check-scan-shift check-control-known check-utilization check-clock-tree check-slvt check-liberty check-abutment check-pair-timing

# those that need no more than placement
checks-placed: check-scan-shift check-control-known check-utilization check-slvt

$(CHECK_BUILD)/netlist/placed.v: $(FLOW_BUILD)/place/sdfec.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	env NETLIST_DB=$< NETLIST_FILE=$@.new $(LAYOUT) scripts/write_netlist.tcl > $(@D)/placed.log 2>&1 \
	  || { tail -n 20 $(@D)/placed.log; exit 1; }
	@mv $@.new $@

check-scan-shift: $(CHECK_NETLIST)
	$(PYTHON) scripts/scan_shift.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
	  --cells $(CHECK_CELL_MODELS) $(addprefix --model ,$(CHECK_MACRO_MODELS)) --work $(CHECK_BUILD)/scan_shift

check-control-known:
	$(PYTHON) scripts/control_known.py --root $(CHECK_RTL_ROOT) --files $(FILELIST) --testbench scripts/control_known_tb.sv \
	  $(addprefix --model ,$(CHECK_GATE_MODEL) $(CHECK_MACRO_MODELS)) --work $(CHECK_BUILD)/control_known

check-utilization:
	$(PYTHON) scripts/utilization.py --start-def $(CHECK_START_DEF) --def $(CHECK_PLACED_DEF) \
	  $(LEF_ARGUMENTS) --target $(CHECK_UTILIZATION)

check-clock-tree:
	$(PYTHON) scripts/clock_tree.py --db $(CHECK_CLOCK_DB) $(if $(CHECK_CLOCK_SPEF),--spef $(CHECK_CLOCK_SPEF)) --sdc constraints/sdfec_func.sdc \
	  --insertion $(CHECK_INSERTION_PS) --skew $(CHECK_SKEW_PS) --spread $(CHECK_SPREAD_PS) \
	  --timeout $(CHECK_CLOCK_TIMEOUT) --work $(CHECK_BUILD)/clock_tree

check-slvt:
	$(PYTHON) scripts/slvt_share.py --def $(CHECK_CELLS_DEF) $(LEF_ARGUMENTS) --limit $(CHECK_SLVT_SHARE)

# each check fails once on an input made bad on purpose, and so does equivalence
test-checks:
	tests/scripts/run.sh
