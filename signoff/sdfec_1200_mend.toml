include = ["signoff/sdfec_1200_compact.limits.toml"]
# release 3.2's RTL and bench are 3.1's with the patches of mend/, in build/mend/src
design = "mend/design.json"

[vars]
flow = "build/mend"

[files]
synth = "$flow/synth/sdfec.v"
def = "$flow/final/sdfec.def"
gds = "$flow/final/sdfec.gds"

# release 3.2 is laid out anew with release 3.1's outline, pins and pin order, so that it takes a 3.1
# copy's place in a row
[frozen]
start = "build/compact/final/sdfec.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 3.2 mends two RTL faults of 3.1 and keeps 3.1's ports, pin shapes, pin order and outline for the same row"

# the top's M8 plan for a row of 3.1 or 3.2 copies: a strap of each net every 15 um, VSS at y = 1.32 + 15k um
# and VDD at 8.82 + 15k um, the pattern symmetric about the die's middle row (doc/integration.rst,
# Release 3.1). They drop onto the block's M7 straps where they cross them. The sources are written by
# flow/power_sources.py --def FINAL.def --pitch 15 --first VDD=8.82 --first VSS=1.32 --toml signoff/sdfec_1200_compact.toml
[power]
sources.VDD = [
  ["M7", 4.368, 8.82], ["M7", 9.768, 8.82], ["M7", 15.168, 8.82], ["M7", 20.568, 8.82], ["M7", 25.968, 8.82], ["M7", 31.368, 8.82], ["M7", 36.768, 8.82], ["M7", 42.168, 8.82], ["M7", 47.568, 8.82], ["M7", 52.968, 8.82], ["M7", 58.368, 8.82], ["M7", 63.768, 8.82], ["M7", 69.168, 8.82], ["M7", 74.568, 8.82], ["M7", 79.968, 8.82], ["M7", 85.368, 8.82], ["M7", 90.768, 8.82], ["M7", 96.168, 8.82], ["M7", 101.568, 8.82], ["M7", 106.968, 8.82], ["M7", 112.368, 8.82], ["M7", 117.768, 8.82], ["M7", 123.168, 8.82], ["M7", 128.568, 8.82], ["M7", 133.968, 8.82], ["M7", 139.368, 8.82], ["M7", 144.768, 8.82], ["M7", 150.168, 8.82], ["M7", 155.568, 8.82], ["M7", 160.968, 8.82], ["M7", 166.368, 8.82], ["M7", 171.768, 8.82], ["M7", 177.168, 8.82], ["M7", 182.568, 8.82], ["M7", 187.968, 8.82], ["M7", 193.368, 8.82], ["M7", 198.768, 8.82], ["M7", 204.168, 8.82], ["M7", 209.568, 8.82], ["M7", 214.968, 8.82], ["M7", 220.368, 8.82], ["M7", 225.768, 8.82], ["M7", 231.168, 8.82], ["M7", 236.568, 8.82], ["M7", 241.968, 8.82], ["M7", 247.368, 8.82], ["M7", 252.768, 8.82], ["M7", 258.168, 8.82], ["M7", 263.568, 8.82], ["M7", 268.968, 8.82], ["M7", 274.368, 8.82], ["M7", 279.768, 8.82],
  ["M7", 4.368, 23.82], ["M7", 9.768, 23.82], ["M7", 15.168, 23.82], ["M7", 20.568, 23.82], ["M7", 25.968, 23.82], ["M7", 31.368, 23.82], ["M7", 36.768, 23.82], ["M7", 42.168, 23.82], ["M7", 47.568, 23.82], ["M7", 52.968, 23.82], ["M7", 58.368, 23.82], ["M7", 63.768, 23.82], ["M7", 69.168, 23.82], ["M7", 74.568, 23.82], ["M7", 79.968, 23.82], ["M7", 85.368, 23.82], ["M7", 90.768, 23.82], ["M7", 96.168, 23.82], ["M7", 101.568, 23.82], ["M7", 106.968, 23.82], ["M7", 112.368, 23.82], ["M7", 117.768, 23.82], ["M7", 123.168, 23.82], ["M7", 128.568, 23.82], ["M7", 133.968, 23.82], ["M7", 139.368, 23.82], ["M7", 144.768, 23.82], ["M7", 150.168, 23.82], ["M7", 155.568, 23.82], ["M7", 160.968, 23.82], ["M7", 166.368, 23.82], ["M7", 171.768, 23.82], ["M7", 177.168, 23.82], ["M7", 182.568, 23.82], ["M7", 187.968, 23.82], ["M7", 193.368, 23.82], ["M7", 198.768, 23.82], ["M7", 204.168, 23.82], ["M7", 209.568, 23.82], ["M7", 214.968, 23.82], ["M7", 220.368, 23.82], ["M7", 225.768, 23.82], ["M7", 231.168, 23.82], ["M7", 236.568, 23.82], ["M7", 241.968, 23.82], ["M7", 247.368, 23.82], ["M7", 252.768, 23.82], ["M7", 258.168, 23.82], ["M7", 263.568, 23.82], ["M7", 268.968, 23.82], ["M7", 274.368, 23.82], ["M7", 279.768, 23.82],
  ["M7", 4.368, 38.82], ["M7", 9.768, 38.82], ["M7", 15.168, 38.82], ["M7", 20.568, 38.82], ["M7", 25.968, 38.82], ["M7", 31.368, 38.82], ["M7", 36.768, 38.82], ["M7", 42.168, 38.82], ["M7", 47.568, 38.82], ["M7", 52.968, 38.82], ["M7", 58.368, 38.82], ["M7", 63.768, 38.82], ["M7", 69.168, 38.82], ["M7", 74.568, 38.82], ["M7", 79.968, 38.82], ["M7", 85.368, 38.82], ["M7", 90.768, 38.82], ["M7", 96.168, 38.82], ["M7", 101.568, 38.82], ["M7", 106.968, 38.82], ["M7", 112.368, 38.82], ["M7", 117.768, 38.82], ["M7", 123.168, 38.82], ["M7", 128.568, 38.82], ["M7", 133.968, 38.82], ["M7", 139.368, 38.82], ["M7", 144.768, 38.82], ["M7", 150.168, 38.82], ["M7", 155.568, 38.82], ["M7", 160.968, 38.82], ["M7", 166.368, 38.82], ["M7", 171.768, 38.82], ["M7", 177.168, 38.82], ["M7", 182.568, 38.82], ["M7", 187.968, 38.82], ["M7", 193.368, 38.82], ["M7", 198.768, 38.82], ["M7", 204.168, 38.82], ["M7", 209.568, 38.82], ["M7", 214.968, 38.82], ["M7", 220.368, 38.82], ["M7", 225.768, 38.82], ["M7", 231.168, 38.82], ["M7", 236.568, 38.82], ["M7", 241.968, 38.82], ["M7", 247.368, 38.82], ["M7", 252.768, 38.82], ["M7", 258.168, 38.82], ["M7", 263.568, 38.82], ["M7", 268.968, 38.82], ["M7", 274.368, 38.82], ["M7", 279.768, 38.82],
  ["M7", 4.368, 53.82], ["M7", 9.768, 53.82], ["M7", 15.168, 53.82], ["M7", 20.568, 53.82], ["M7", 25.968, 53.82], ["M7", 31.368, 53.82], ["M7", 36.768, 53.82], ["M7", 42.168, 53.82], ["M7", 47.568, 53.82], ["M7", 52.968, 53.82], ["M7", 58.368, 53.82], ["M7", 63.768, 53.82], ["M7", 69.168, 53.82], ["M7", 74.568, 53.82], ["M7", 79.968, 53.82], ["M7", 85.368, 53.82], ["M7", 90.768, 53.82], ["M7", 96.168, 53.82], ["M7", 101.568, 53.82], ["M7", 106.968, 53.82], ["M7", 112.368, 53.82], ["M7", 117.768, 53.82], ["M7", 123.168, 53.82], ["M7", 128.568, 53.82], ["M7", 133.968, 53.82], ["M7", 139.368, 53.82], ["M7", 144.768, 53.82], ["M7", 150.168, 53.82], ["M7", 155.568, 53.82], ["M7", 160.968, 53.82], ["M7", 166.368, 53.82], ["M7", 171.768, 53.82], ["M7", 177.168, 53.82], ["M7", 182.568, 53.82], ["M7", 187.968, 53.82], ["M7", 193.368, 53.82], ["M7", 198.768, 53.82], ["M7", 204.168, 53.82], ["M7", 209.568, 53.82], ["M7", 214.968, 53.82], ["M7", 220.368, 53.82], ["M7", 225.768, 53.82], ["M7", 231.168, 53.82], ["M7", 236.568, 53.82], ["M7", 241.968, 53.82], ["M7", 247.368, 53.82], ["M7", 252.768, 53.82], ["M7", 258.168, 53.82], ["M7", 263.568, 53.82], ["M7", 268.968, 53.82], ["M7", 274.368, 53.82], ["M7", 279.768, 53.82],
]
sources.VSS = [
  ["M7", 3.728, 1.32], ["M7", 9.128, 1.32], ["M7", 14.528, 1.32], ["M7", 19.928, 1.32], ["M7", 25.328, 1.32], ["M7", 30.728, 1.32], ["M7", 36.128, 1.32], ["M7", 41.528, 1.32], ["M7", 46.928, 1.32], ["M7", 52.328, 1.32], ["M7", 57.728, 1.32], ["M7", 63.128, 1.32], ["M7", 68.528, 1.32], ["M7", 73.928, 1.32], ["M7", 79.328, 1.32], ["M7", 84.728, 1.32], ["M7", 90.128, 1.32], ["M7", 95.528, 1.32], ["M7", 100.928, 1.32], ["M7", 106.328, 1.32], ["M7", 111.728, 1.32], ["M7", 117.128, 1.32], ["M7", 122.528, 1.32], ["M7", 127.928, 1.32], ["M7", 133.328, 1.32], ["M7", 138.728, 1.32], ["M7", 144.128, 1.32], ["M7", 149.528, 1.32], ["M7", 154.928, 1.32], ["M7", 160.328, 1.32], ["M7", 165.728, 1.32], ["M7", 171.128, 1.32], ["M7", 176.528, 1.32], ["M7", 181.928, 1.32], ["M7", 187.328, 1.32], ["M7", 192.728, 1.32], ["M7", 198.128, 1.32], ["M7", 203.528, 1.32], ["M7", 208.928, 1.32], ["M7", 214.328, 1.32], ["M7", 219.728, 1.32], ["M7", 225.128, 1.32], ["M7", 230.528, 1.32], ["M7", 235.928, 1.32], ["M7", 241.328, 1.32], ["M7", 246.728, 1.32], ["M7", 252.128, 1.32], ["M7", 257.528, 1.32], ["M7", 262.928, 1.32], ["M7", 268.328, 1.32], ["M7", 273.728, 1.32], ["M7", 279.128, 1.32],
  ["M7", 3.728, 16.32], ["M7", 9.128, 16.32], ["M7", 14.528, 16.32], ["M7", 19.928, 16.32], ["M7", 25.328, 16.32], ["M7", 30.728, 16.32], ["M7", 36.128, 16.32], ["M7", 41.528, 16.32], ["M7", 46.928, 16.32], ["M7", 52.328, 16.32], ["M7", 57.728, 16.32], ["M7", 63.128, 16.32], ["M7", 68.528, 16.32], ["M7", 73.928, 16.32], ["M7", 79.328, 16.32], ["M7", 84.728, 16.32], ["M7", 90.128, 16.32], ["M7", 95.528, 16.32], ["M7", 100.928, 16.32], ["M7", 106.328, 16.32], ["M7", 111.728, 16.32], ["M7", 117.128, 16.32], ["M7", 122.528, 16.32], ["M7", 127.928, 16.32], ["M7", 133.328, 16.32], ["M7", 138.728, 16.32], ["M7", 144.128, 16.32], ["M7", 149.528, 16.32], ["M7", 154.928, 16.32], ["M7", 160.328, 16.32], ["M7", 165.728, 16.32], ["M7", 171.128, 16.32], ["M7", 176.528, 16.32], ["M7", 181.928, 16.32], ["M7", 187.328, 16.32], ["M7", 192.728, 16.32], ["M7", 198.128, 16.32], ["M7", 203.528, 16.32], ["M7", 208.928, 16.32], ["M7", 214.328, 16.32], ["M7", 219.728, 16.32], ["M7", 225.128, 16.32], ["M7", 230.528, 16.32], ["M7", 235.928, 16.32], ["M7", 241.328, 16.32], ["M7", 246.728, 16.32], ["M7", 252.128, 16.32], ["M7", 257.528, 16.32], ["M7", 262.928, 16.32], ["M7", 268.328, 16.32], ["M7", 273.728, 16.32], ["M7", 279.128, 16.32],
  ["M7", 3.728, 31.32], ["M7", 9.128, 31.32], ["M7", 14.528, 31.32], ["M7", 19.928, 31.32], ["M7", 25.328, 31.32], ["M7", 30.728, 31.32], ["M7", 36.128, 31.32], ["M7", 41.528, 31.32], ["M7", 46.928, 31.32], ["M7", 52.328, 31.32], ["M7", 57.728, 31.32], ["M7", 63.128, 31.32], ["M7", 68.528, 31.32], ["M7", 73.928, 31.32], ["M7", 79.328, 31.32], ["M7", 84.728, 31.32], ["M7", 90.128, 31.32], ["M7", 95.528, 31.32], ["M7", 100.928, 31.32], ["M7", 106.328, 31.32], ["M7", 111.728, 31.32], ["M7", 117.128, 31.32], ["M7", 122.528, 31.32], ["M7", 127.928, 31.32], ["M7", 133.328, 31.32], ["M7", 138.728, 31.32], ["M7", 144.128, 31.32], ["M7", 149.528, 31.32], ["M7", 154.928, 31.32], ["M7", 160.328, 31.32], ["M7", 165.728, 31.32], ["M7", 171.128, 31.32], ["M7", 176.528, 31.32], ["M7", 181.928, 31.32], ["M7", 187.328, 31.32], ["M7", 192.728, 31.32], ["M7", 198.128, 31.32], ["M7", 203.528, 31.32], ["M7", 208.928, 31.32], ["M7", 214.328, 31.32], ["M7", 219.728, 31.32], ["M7", 225.128, 31.32], ["M7", 230.528, 31.32], ["M7", 235.928, 31.32], ["M7", 241.328, 31.32], ["M7", 246.728, 31.32], ["M7", 252.128, 31.32], ["M7", 257.528, 31.32], ["M7", 262.928, 31.32], ["M7", 268.328, 31.32], ["M7", 273.728, 31.32], ["M7", 279.128, 31.32],
  ["M7", 3.728, 46.32], ["M7", 9.128, 46.32], ["M7", 14.528, 46.32], ["M7", 19.928, 46.32], ["M7", 25.328, 46.32], ["M7", 30.728, 46.32], ["M7", 36.128, 46.32], ["M7", 41.528, 46.32], ["M7", 46.928, 46.32], ["M7", 52.328, 46.32], ["M7", 57.728, 46.32], ["M7", 63.128, 46.32], ["M7", 68.528, 46.32], ["M7", 73.928, 46.32], ["M7", 79.328, 46.32], ["M7", 84.728, 46.32], ["M7", 90.128, 46.32], ["M7", 95.528, 46.32], ["M7", 100.928, 46.32], ["M7", 106.328, 46.32], ["M7", 111.728, 46.32], ["M7", 117.128, 46.32], ["M7", 122.528, 46.32], ["M7", 127.928, 46.32], ["M7", 133.328, 46.32], ["M7", 138.728, 46.32], ["M7", 144.128, 46.32], ["M7", 149.528, 46.32], ["M7", 154.928, 46.32], ["M7", 160.328, 46.32], ["M7", 165.728, 46.32], ["M7", 171.128, 46.32], ["M7", 176.528, 46.32], ["M7", 181.928, 46.32], ["M7", 187.328, 46.32], ["M7", 192.728, 46.32], ["M7", 198.128, 46.32], ["M7", 203.528, 46.32], ["M7", 208.928, 46.32], ["M7", 214.328, 46.32], ["M7", 219.728, 46.32], ["M7", 225.128, 46.32], ["M7", 230.528, 46.32], ["M7", 235.928, 46.32], ["M7", 241.328, 46.32], ["M7", 246.728, 46.32], ["M7", 252.128, 46.32], ["M7", 257.528, 46.32], ["M7", 262.928, 46.32], ["M7", 268.328, 46.32], ["M7", 273.728, 46.32], ["M7", 279.128, 46.32],
  ["M7", 3.728, 61.32], ["M7", 9.128, 61.32], ["M7", 14.528, 61.32], ["M7", 19.928, 61.32], ["M7", 25.328, 61.32], ["M7", 30.728, 61.32], ["M7", 36.128, 61.32], ["M7", 41.528, 61.32], ["M7", 46.928, 61.32], ["M7", 52.328, 61.32], ["M7", 57.728, 61.32], ["M7", 63.128, 61.32], ["M7", 68.528, 61.32], ["M7", 73.928, 61.32], ["M7", 79.328, 61.32], ["M7", 84.728, 61.32], ["M7", 90.128, 61.32], ["M7", 95.528, 61.32], ["M7", 100.928, 61.32], ["M7", 106.328, 61.32], ["M7", 111.728, 61.32], ["M7", 117.128, 61.32], ["M7", 122.528, 61.32], ["M7", 127.928, 61.32], ["M7", 133.328, 61.32], ["M7", 138.728, 61.32], ["M7", 144.128, 61.32], ["M7", 149.528, 61.32], ["M7", 154.928, 61.32], ["M7", 160.328, 61.32], ["M7", 165.728, 61.32], ["M7", 171.128, 61.32], ["M7", 176.528, 61.32], ["M7", 181.928, 61.32], ["M7", 187.328, 61.32], ["M7", 192.728, 61.32], ["M7", 198.128, 61.32], ["M7", 203.528, 61.32], ["M7", 208.928, 61.32], ["M7", 214.328, 61.32], ["M7", 219.728, 61.32], ["M7", 225.128, 61.32], ["M7", 230.528, 61.32], ["M7", 235.928, 61.32], ["M7", 241.328, 61.32], ["M7", 246.728, 61.32], ["M7", 252.128, 61.32], ["M7", 257.528, 61.32], ["M7", 262.928, 61.32], ["M7", 268.328, 61.32], ["M7", 273.728, 61.32], ["M7", 279.128, 61.32],
]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[mode]]
name = "func"
sdc = ["grade/constraints/sdfec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdfec_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each entering its domain through reset_sync"

# clocks, resets and scan ports, which the specification gives no budget
[[timing.port]]
name = ["clk", "axi_clk", "rst_n", "axi_rst_n"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# functional ports in shift mode keep their functional budgets
[[timing.port]]
name = ["llr_*", "hd_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["chain_*"]
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["s_axi_*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# the outline of releases 3.1 and 3.2, fixed in compact/compact.mk before detailed routing
[[goal]]
figure = "die_width_um"
min = 285.11
max = 285.13

[[goal]]
figure = "die_height_um"
min = 62.63
max = 62.65

# hand-off views of release 3.2, written by make mend-views and committed under views/3.2/. The
# GDS and the SPEF of each corner are compared by their digests in sdfec_digests.txt, since they are
# rebuilt from the committed sources rather than committed

[[rebuilt]]
committed = "views/3.2/sdfec.lef"
built = "$flow/handoff/sdfec.lef"

[[rebuilt]]
committed = "views/3.2/sdfec_SS.lib"
built = "$flow/handoff/sdfec_SS.lib"

[[rebuilt]]
committed = "views/3.2/sdfec_TT.lib"
built = "$flow/handoff/sdfec_TT.lib"

[[rebuilt]]
committed = "views/3.2/sdfec_FF.lib"
built = "$flow/handoff/sdfec_FF.lib"

[[rebuilt]]
committed = "views/3.2/sdfec_shift_SS.lib"
built = "$flow/handoff/sdfec_shift_SS.lib"

[[rebuilt]]
committed = "views/3.2/sdfec_shift_TT.lib"
built = "$flow/handoff/sdfec_shift_TT.lib"

[[rebuilt]]
committed = "views/3.2/sdfec_shift_FF.lib"
built = "$flow/handoff/sdfec_shift_FF.lib"

[[rebuilt]]
committed = "views/3.2/sdfec.v"
built = "$flow/handoff/sdfec.v"

[[rebuilt]]
committed = "views/3.2/sdfec_pins.csv"
built = "$flow/handoff/sdfec_pins.csv"

[[rebuilt]]
committed = "views/3.2/sdfec_spares.csv"
built = "$flow/handoff/sdfec_spares.csv"

[[rebuilt]]
committed = "views/3.2/sdfec_func.sdc"
built = "$flow/handoff/views/sdfec_func.sdc"

[[rebuilt]]
committed = "views/3.2/sdfec_shift.sdc"
built = "$flow/handoff/views/sdfec_shift.sdc"

[[rebuilt]]
committed = "views/3.2/sdfec_digests.txt"
built = "$flow/handoff/sdfec_digests.txt"
