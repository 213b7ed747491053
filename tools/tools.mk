# programs that run the flow's steps
SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
PICTURE_TOOL := openroad

# synthesis: the script takes the file list, the constraints and the output folder
SYNTH = $(SYNTH_TOOL) tools/synth.tcl
SYNTH_VERSION = $(shell $(SYNTH_TOOL) --version)

# layout stages are Tcl scripts that run to their end
LAYOUT = $(LAYOUT_TOOL) -exit
LAYOUT_VERSION = $(shell $(LAYOUT_TOOL) -version)

# pictures need a display, which offscreen rendering stands in for
PICTURE = QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -no_init -exit

# simulation: the four-state simulator compiles and runs at once, with its threads pinned
SIMULATOR_TOOL := poppy
SIMULATOR = $(SIMULATOR_TOOL) sim --seed 1 --threads 1 --build-threads 4
# gate-level runs take the cells' function alone
NETLIST_SIMULATOR = $(SIMULATOR) -nospecify

# limits of the layout tool's own tree builder: skew and leaf slew in ps, and no copies of
# plain gates, which would pull the chain's clock buffer out to the registers
export CLOCK_TREE_OPTIONS := -max_skew 40 -max_sink_slew 45 -no_gate_clones

# the GDS merge runs in a Python that carries KLayout's module
GDS_PYTHON := $(or $(PYTHON_EXE),python3)
