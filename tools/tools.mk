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
