# what releases 1.0 (sdfec.toml), 1.1 (sdfec_eco.toml) and 1.2 (sdfec_mend.toml) share
# the top's M8 straps run every 20 um for each net, VDD at y = 13.21 + 20k um and VSS 10 um
# off it, and drop onto the block's M7 straps where they cross them. The sources are written by
# flow/power_sources.py --def FINAL.def --first VDD=13.21 --first VSS=3.21 --toml signoff/sdfec.common.toml
[power]
sources.VDD = [
  ["M7", 4.368, 13.21], ["M7", 9.768, 13.21], ["M7", 15.168, 13.21], ["M7", 20.568, 13.21], ["M7", 25.968, 13.21], ["M7", 31.368, 13.21], ["M7", 36.768, 13.21], ["M7", 42.168, 13.21], ["M7", 47.568, 13.21], ["M7", 52.968, 13.21], ["M7", 58.368, 13.21], ["M7", 63.768, 13.21], ["M7", 69.168, 13.21], ["M7", 74.568, 13.21], ["M7", 79.968, 13.21], ["M7", 85.368, 13.21], ["M7", 90.768, 13.21], ["M7", 96.168, 13.21], ["M7", 101.568, 13.21], ["M7", 106.968, 13.21], ["M7", 112.368, 13.21], ["M7", 117.768, 13.21], ["M7", 123.168, 13.21], ["M7", 128.568, 13.21], ["M7", 133.968, 13.21], ["M7", 139.368, 13.21], ["M7", 144.768, 13.21], ["M7", 150.168, 13.21], ["M7", 155.568, 13.21], ["M7", 160.968, 13.21], ["M7", 166.368, 13.21], ["M7", 171.768, 13.21], ["M7", 177.168, 13.21], ["M7", 182.568, 13.21], ["M7", 187.968, 13.21], ["M7", 193.368, 13.21], ["M7", 198.768, 13.21], ["M7", 204.168, 13.21], ["M7", 209.568, 13.21], ["M7", 214.968, 13.21], ["M7", 220.368, 13.21], ["M7", 225.768, 13.21], ["M7", 231.168, 13.21], ["M7", 236.568, 13.21], ["M7", 241.968, 13.21], ["M7", 247.368, 13.21], ["M7", 252.768, 13.21], ["M7", 258.168, 13.21], ["M7", 263.568, 13.21], ["M7", 268.968, 13.21], ["M7", 274.368, 13.21], ["M7", 279.768, 13.21], ["M7", 285.168, 13.21], ["M7", 290.568, 13.21], ["M7", 295.968, 13.21], ["M7", 301.368, 13.21], ["M7", 306.768, 13.21], ["M7", 312.168, 13.21], ["M7", 317.568, 13.21],
  ["M7", 4.368, 33.21], ["M7", 9.768, 33.21], ["M7", 15.168, 33.21], ["M7", 20.568, 33.21], ["M7", 25.968, 33.21], ["M7", 31.368, 33.21], ["M7", 36.768, 33.21], ["M7", 42.168, 33.21], ["M7", 47.568, 33.21], ["M7", 52.968, 33.21], ["M7", 58.368, 33.21], ["M7", 63.768, 33.21], ["M7", 69.168, 33.21], ["M7", 74.568, 33.21], ["M7", 79.968, 33.21], ["M7", 85.368, 33.21], ["M7", 90.768, 33.21], ["M7", 96.168, 33.21], ["M7", 101.568, 33.21], ["M7", 106.968, 33.21], ["M7", 112.368, 33.21], ["M7", 117.768, 33.21], ["M7", 123.168, 33.21], ["M7", 128.568, 33.21], ["M7", 133.968, 33.21], ["M7", 139.368, 33.21], ["M7", 144.768, 33.21], ["M7", 150.168, 33.21], ["M7", 155.568, 33.21], ["M7", 160.968, 33.21], ["M7", 166.368, 33.21], ["M7", 171.768, 33.21], ["M7", 177.168, 33.21], ["M7", 182.568, 33.21], ["M7", 187.968, 33.21], ["M7", 193.368, 33.21], ["M7", 198.768, 33.21], ["M7", 204.168, 33.21], ["M7", 209.568, 33.21], ["M7", 214.968, 33.21], ["M7", 220.368, 33.21], ["M7", 225.768, 33.21], ["M7", 231.168, 33.21], ["M7", 236.568, 33.21], ["M7", 241.968, 33.21], ["M7", 247.368, 33.21], ["M7", 252.768, 33.21], ["M7", 258.168, 33.21], ["M7", 263.568, 33.21], ["M7", 268.968, 33.21], ["M7", 274.368, 33.21], ["M7", 279.768, 33.21], ["M7", 285.168, 33.21], ["M7", 290.568, 33.21], ["M7", 295.968, 33.21], ["M7", 301.368, 33.21], ["M7", 306.768, 33.21], ["M7", 312.168, 33.21], ["M7", 317.568, 33.21],
  ["M7", 4.368, 53.21], ["M7", 9.768, 53.21], ["M7", 15.168, 53.21], ["M7", 20.568, 53.21], ["M7", 25.968, 53.21], ["M7", 31.368, 53.21], ["M7", 36.768, 53.21], ["M7", 42.168, 53.21], ["M7", 47.568, 53.21], ["M7", 52.968, 53.21], ["M7", 58.368, 53.21], ["M7", 63.768, 53.21], ["M7", 69.168, 53.21], ["M7", 74.568, 53.21], ["M7", 79.968, 53.21], ["M7", 85.368, 53.21], ["M7", 90.768, 53.21], ["M7", 96.168, 53.21], ["M7", 101.568, 53.21], ["M7", 106.968, 53.21], ["M7", 112.368, 53.21], ["M7", 117.768, 53.21], ["M7", 123.168, 53.21], ["M7", 128.568, 53.21], ["M7", 133.968, 53.21], ["M7", 139.368, 53.21], ["M7", 144.768, 53.21], ["M7", 150.168, 53.21], ["M7", 155.568, 53.21], ["M7", 160.968, 53.21], ["M7", 166.368, 53.21], ["M7", 171.768, 53.21], ["M7", 177.168, 53.21], ["M7", 182.568, 53.21], ["M7", 187.968, 53.21], ["M7", 193.368, 53.21], ["M7", 198.768, 53.21], ["M7", 204.168, 53.21], ["M7", 209.568, 53.21], ["M7", 214.968, 53.21], ["M7", 220.368, 53.21], ["M7", 225.768, 53.21], ["M7", 231.168, 53.21], ["M7", 236.568, 53.21], ["M7", 241.968, 53.21], ["M7", 247.368, 53.21], ["M7", 252.768, 53.21], ["M7", 258.168, 53.21], ["M7", 263.568, 53.21], ["M7", 268.968, 53.21], ["M7", 274.368, 53.21], ["M7", 279.768, 53.21], ["M7", 285.168, 53.21], ["M7", 290.568, 53.21], ["M7", 295.968, 53.21], ["M7", 301.368, 53.21], ["M7", 306.768, 53.21], ["M7", 312.168, 53.21], ["M7", 317.568, 53.21],
]
sources.VSS = [
  ["M7", 3.728, 3.21], ["M7", 9.128, 3.21], ["M7", 14.528, 3.21], ["M7", 19.928, 3.21], ["M7", 25.328, 3.21], ["M7", 30.728, 3.21], ["M7", 36.128, 3.21], ["M7", 41.528, 3.21], ["M7", 46.928, 3.21], ["M7", 52.328, 3.21], ["M7", 57.728, 3.21], ["M7", 63.128, 3.21], ["M7", 68.528, 3.21], ["M7", 73.928, 3.21], ["M7", 79.328, 3.21], ["M7", 84.728, 3.21], ["M7", 90.128, 3.21], ["M7", 95.528, 3.21], ["M7", 100.928, 3.21], ["M7", 106.328, 3.21], ["M7", 111.728, 3.21], ["M7", 117.128, 3.21], ["M7", 122.528, 3.21], ["M7", 127.928, 3.21], ["M7", 133.328, 3.21], ["M7", 138.728, 3.21], ["M7", 144.128, 3.21], ["M7", 149.528, 3.21], ["M7", 154.928, 3.21], ["M7", 160.328, 3.21], ["M7", 165.728, 3.21], ["M7", 171.128, 3.21], ["M7", 176.528, 3.21], ["M7", 181.928, 3.21], ["M7", 187.328, 3.21], ["M7", 192.728, 3.21], ["M7", 198.128, 3.21], ["M7", 203.528, 3.21], ["M7", 208.928, 3.21], ["M7", 214.328, 3.21], ["M7", 219.728, 3.21], ["M7", 225.128, 3.21], ["M7", 230.528, 3.21], ["M7", 235.928, 3.21], ["M7", 241.328, 3.21], ["M7", 246.728, 3.21], ["M7", 252.128, 3.21], ["M7", 257.528, 3.21], ["M7", 262.928, 3.21], ["M7", 268.328, 3.21], ["M7", 273.728, 3.21], ["M7", 279.128, 3.21], ["M7", 284.528, 3.21], ["M7", 289.928, 3.21], ["M7", 295.328, 3.21], ["M7", 300.728, 3.21], ["M7", 306.128, 3.21], ["M7", 311.528, 3.21], ["M7", 316.928, 3.21],
  ["M7", 3.728, 23.21], ["M7", 9.128, 23.21], ["M7", 14.528, 23.21], ["M7", 19.928, 23.21], ["M7", 25.328, 23.21], ["M7", 30.728, 23.21], ["M7", 36.128, 23.21], ["M7", 41.528, 23.21], ["M7", 46.928, 23.21], ["M7", 52.328, 23.21], ["M7", 57.728, 23.21], ["M7", 63.128, 23.21], ["M7", 68.528, 23.21], ["M7", 73.928, 23.21], ["M7", 79.328, 23.21], ["M7", 84.728, 23.21], ["M7", 90.128, 23.21], ["M7", 95.528, 23.21], ["M7", 100.928, 23.21], ["M7", 106.328, 23.21], ["M7", 111.728, 23.21], ["M7", 117.128, 23.21], ["M7", 122.528, 23.21], ["M7", 127.928, 23.21], ["M7", 133.328, 23.21], ["M7", 138.728, 23.21], ["M7", 144.128, 23.21], ["M7", 149.528, 23.21], ["M7", 154.928, 23.21], ["M7", 160.328, 23.21], ["M7", 165.728, 23.21], ["M7", 171.128, 23.21], ["M7", 176.528, 23.21], ["M7", 181.928, 23.21], ["M7", 187.328, 23.21], ["M7", 192.728, 23.21], ["M7", 198.128, 23.21], ["M7", 203.528, 23.21], ["M7", 208.928, 23.21], ["M7", 214.328, 23.21], ["M7", 219.728, 23.21], ["M7", 225.128, 23.21], ["M7", 230.528, 23.21], ["M7", 235.928, 23.21], ["M7", 241.328, 23.21], ["M7", 246.728, 23.21], ["M7", 252.128, 23.21], ["M7", 257.528, 23.21], ["M7", 262.928, 23.21], ["M7", 268.328, 23.21], ["M7", 273.728, 23.21], ["M7", 279.128, 23.21], ["M7", 284.528, 23.21], ["M7", 289.928, 23.21], ["M7", 295.328, 23.21], ["M7", 300.728, 23.21], ["M7", 306.128, 23.21], ["M7", 311.528, 23.21], ["M7", 316.928, 23.21],
  ["M7", 3.728, 43.21], ["M7", 9.128, 43.21], ["M7", 14.528, 43.21], ["M7", 19.928, 43.21], ["M7", 25.328, 43.21], ["M7", 30.728, 43.21], ["M7", 36.128, 43.21], ["M7", 41.528, 43.21], ["M7", 46.928, 43.21], ["M7", 52.328, 43.21], ["M7", 57.728, 43.21], ["M7", 63.128, 43.21], ["M7", 68.528, 43.21], ["M7", 73.928, 43.21], ["M7", 79.328, 43.21], ["M7", 84.728, 43.21], ["M7", 90.128, 43.21], ["M7", 95.528, 43.21], ["M7", 100.928, 43.21], ["M7", 106.328, 43.21], ["M7", 111.728, 43.21], ["M7", 117.128, 43.21], ["M7", 122.528, 43.21], ["M7", 127.928, 43.21], ["M7", 133.328, 43.21], ["M7", 138.728, 43.21], ["M7", 144.128, 43.21], ["M7", 149.528, 43.21], ["M7", 154.928, 43.21], ["M7", 160.328, 43.21], ["M7", 165.728, 43.21], ["M7", 171.128, 43.21], ["M7", 176.528, 43.21], ["M7", 181.928, 43.21], ["M7", 187.328, 43.21], ["M7", 192.728, 43.21], ["M7", 198.128, 43.21], ["M7", 203.528, 43.21], ["M7", 208.928, 43.21], ["M7", 214.328, 43.21], ["M7", 219.728, 43.21], ["M7", 225.128, 43.21], ["M7", 230.528, 43.21], ["M7", 235.928, 43.21], ["M7", 241.328, 43.21], ["M7", 246.728, 43.21], ["M7", 252.128, 43.21], ["M7", 257.528, 43.21], ["M7", 262.928, 43.21], ["M7", 268.328, 43.21], ["M7", 273.728, 43.21], ["M7", 279.128, 43.21], ["M7", 284.528, 43.21], ["M7", 289.928, 43.21], ["M7", 295.328, 43.21], ["M7", 300.728, 43.21], ["M7", 306.128, 43.21], ["M7", 311.528, 43.21], ["M7", 316.928, 43.21],
  ["M7", 3.728, 63.21], ["M7", 9.128, 63.21], ["M7", 14.528, 63.21], ["M7", 19.928, 63.21], ["M7", 25.328, 63.21], ["M7", 30.728, 63.21], ["M7", 36.128, 63.21], ["M7", 41.528, 63.21], ["M7", 46.928, 63.21], ["M7", 52.328, 63.21], ["M7", 57.728, 63.21], ["M7", 63.128, 63.21], ["M7", 68.528, 63.21], ["M7", 73.928, 63.21], ["M7", 79.328, 63.21], ["M7", 84.728, 63.21], ["M7", 90.128, 63.21], ["M7", 95.528, 63.21], ["M7", 100.928, 63.21], ["M7", 106.328, 63.21], ["M7", 111.728, 63.21], ["M7", 117.128, 63.21], ["M7", 122.528, 63.21], ["M7", 127.928, 63.21], ["M7", 133.328, 63.21], ["M7", 138.728, 63.21], ["M7", 144.128, 63.21], ["M7", 149.528, 63.21], ["M7", 154.928, 63.21], ["M7", 160.328, 63.21], ["M7", 165.728, 63.21], ["M7", 171.128, 63.21], ["M7", 176.528, 63.21], ["M7", 181.928, 63.21], ["M7", 187.328, 63.21], ["M7", 192.728, 63.21], ["M7", 198.128, 63.21], ["M7", 203.528, 63.21], ["M7", 208.928, 63.21], ["M7", 214.328, 63.21], ["M7", 219.728, 63.21], ["M7", 225.128, 63.21], ["M7", 230.528, 63.21], ["M7", 235.928, 63.21], ["M7", 241.328, 63.21], ["M7", 246.728, 63.21], ["M7", 252.128, 63.21], ["M7", 257.528, 63.21], ["M7", 262.928, 63.21], ["M7", 268.328, 63.21], ["M7", 273.728, 63.21], ["M7", 279.128, 63.21], ["M7", 284.528, 63.21], ["M7", 289.928, 63.21], ["M7", 295.328, 63.21], ["M7", 300.728, 63.21], ["M7", 306.128, 63.21], ["M7", 311.528, 63.21], ["M7", 316.928, 63.21],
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
sdc = ["constraints/sdfec_func.sdc"]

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

# outline fixed at RTL freeze
[[goal]]
figure = "die_width_um"
min = 321.40
max = 321.42

[[goal]]
figure = "die_height_um"
min = 66.41
max = 66.43
