# equivalence of the flow's netlists to the RTL
EQUIV_BUILD := build/equiv

# the libraries that synthesis maps to, slow corner, macros last
EQUIV_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_CELL_GROUPS = SEQ_%_SS_nldm_220123.lib INVBUF_%_SS_nldm_220122.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz \
  AO_%_SS_nldm_211120.lib.gz OA_%_SS_nldm_211120.lib.gz
export EQUIV_LIBERTY = $(foreach vt,LVT RVT SLVT,$(patsubst %,$(EQUIV_NLDM)/asap7sc7p5t_%,$(subst %,$(vt),$(EQUIV_CELL_GROUPS)))) \
  $(foreach macro,fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x256,$(EQUIV_NLDM)/$(macro).lib)
export EQUIV_FILES = rtl/files.f
export EQUIV_TOP = sdfec
export EQUIV_WALL = 1800
export EQUIV_THREADS = 4

EQUIV = tools/equiv.sh
EQUIV_SYNTH_NETLIST = $(FLOW_BUILD)/synth/sdfec.v
EQUIV_PLACED_NETLIST = $(CHECK_BUILD)/netlist/placed.v

.PHONY: equiv-synth equiv-placed equiv-eco

# the synthesized netlist has scan_out tied low, as the RTL does
equiv-synth: $(EQUIV_SYNTH_NETLIST)
	$(EQUIV) $(EQUIV_BUILD)/synth $<

# after stitching, scan_out leaves the comparison and scan_en holds the flops in capture
equiv-placed: $(EQUIV_PLACED_NETLIST)
	$(EQUIV) $(EQUIV_BUILD)/placed $< --remove-port scan_out --constant scan_en=0

# the patched reference netlist of 1.1 against the patched RTL
equiv-eco: $(ECO_BUILD)/synth/sdfec.v
	env EQUIV_FILES=$(ECO_SOURCE)/files.f $(EQUIV) $(EQUIV_BUILD)/eco $<

# the grade's synthesized and placed netlists against the grade's patched RTL
.PHONY: equiv-grade equiv-grade-synth equiv-grade-placed

equiv-grade: equiv-grade-synth equiv-grade-placed

equiv-grade-synth: grade-place
	env EQUIV_FILES=$(GRADE_SOURCE)/files.f $(EQUIV) $(EQUIV_BUILD)/grade_synth $(GRADE_BUILD)/synth/sdfec.v

equiv-grade-placed: grade-netlist-placed
	env EQUIV_FILES=$(GRADE_SOURCE)/files.f $(EQUIV) $(EQUIV_BUILD)/grade_placed $(GRADE_CHECK_BUILD)/netlist/placed.v \
	  --remove-port scan_out --constant scan_en=0

# the placed netlist of release 2.1, spare cells in, against the grade's patched RTL
.PHONY: equiv-spare-placed

equiv-spare-placed: spare-netlist-placed
	env EQUIV_FILES=$(GRADE_SOURCE)/files.f $(EQUIV) $(EQUIV_BUILD)/spare_placed $(SPARE_CHECK_BUILD)/netlist/placed.v \
	  --remove-port scan_out --constant scan_en=0

# the reference netlist of 2.2, 2.1's synthesized netlist with the edit list, against 2.2's patched RTL
.PHONY: equiv-freeze

equiv-freeze: freeze-source freeze-reference
	env EQUIV_FILES=$(FREEZE_SOURCE)/files.f $(EQUIV) $(EQUIV_BUILD)/freeze $(FREEZE_BUILD)/synth/sdfec.v

# the placed netlist of release 3.0, spare cells and memory clock gates in, against 3.0's patched RTL
.PHONY: equiv-lp-placed

equiv-lp-placed: lp-netlist-placed
	env EQUIV_FILES=$(LP_SOURCE)/files.f $(EQUIV) $(EQUIV_BUILD)/lp_placed $(LP_CHECK_BUILD)/netlist/placed.v \
	  --remove-port scan_out --constant scan_en=0
