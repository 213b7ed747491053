include = ["signoff/sdfec.limits.toml", "signoff/sdfec.common.toml"]
# release 1.2's RTL and bench are 1.1's with the RTL mends of release 3.2 and its bench additions, in
# build/mend12/src
design = "mend/design_1_2.json"

[vars]
flow = "build/mend12"

[files]
synth = "$flow/synth/sdfec.v"
def = "$flow/final/sdfec.def"
gds = "$flow/final/sdfec.gds"

# release 1.2 is laid out anew by 1.0's flow with 1.0's outline, pins and pin order, so that it takes the
# place of a copy of releases 1.0 to 3.0 in a row
[frozen]
start = "build/flow/final/sdfec.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 mends two RTL faults of 1.1 and keeps 1.0's ports, pin shapes, pin order and outline for the same row"

# hand-off views of release 1.2, written by make mend12-views and committed under views/1.2/. The
# GDS and the SPEF of each corner are compared by their digests in sdfec_digests.txt, since they are
# rebuilt from the committed sources rather than committed

[[rebuilt]]
committed = "views/1.2/sdfec.lef"
built = "$flow/handoff/sdfec.lef"

[[rebuilt]]
committed = "views/1.2/sdfec_SS.lib"
built = "$flow/handoff/sdfec_SS.lib"

[[rebuilt]]
committed = "views/1.2/sdfec_TT.lib"
built = "$flow/handoff/sdfec_TT.lib"

[[rebuilt]]
committed = "views/1.2/sdfec_FF.lib"
built = "$flow/handoff/sdfec_FF.lib"

[[rebuilt]]
committed = "views/1.2/sdfec_shift_SS.lib"
built = "$flow/handoff/sdfec_shift_SS.lib"

[[rebuilt]]
committed = "views/1.2/sdfec_shift_TT.lib"
built = "$flow/handoff/sdfec_shift_TT.lib"

[[rebuilt]]
committed = "views/1.2/sdfec_shift_FF.lib"
built = "$flow/handoff/sdfec_shift_FF.lib"

[[rebuilt]]
committed = "views/1.2/sdfec.v"
built = "$flow/handoff/sdfec.v"

[[rebuilt]]
committed = "views/1.2/sdfec_pins.csv"
built = "$flow/handoff/sdfec_pins.csv"

[[rebuilt]]
committed = "views/1.2/sdfec_func.sdc"
built = "$flow/handoff/views/sdfec_func.sdc"

[[rebuilt]]
committed = "views/1.2/sdfec_shift.sdc"
built = "$flow/handoff/views/sdfec_shift.sdc"

[[rebuilt]]
committed = "views/1.2/sdfec_digests.txt"
built = "$flow/handoff/sdfec_digests.txt"
