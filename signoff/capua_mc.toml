include = "signoff/capua_mc.limits.toml"
design = "design.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/capua_mc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/capua_mc_shift.sdc"]

# LAYOUT
[files]
synth = "build/capua_mc/synth/capua_mc.v"
def = "build/capua_mc/layout/results/ihp-sg13g2/capua_mc/base/6_final.def"
gds = "build/capua_mc/layout/results/ihp-sg13g2/capua_mc/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# POWER
# The window leaves out the case-table load, so that the drop is judged at streaming power.
# Each rail is fed at six taps on its outermost TopMetal2 straps, at 1/6, 1/2 and 5/6 of the
# core width on the north and south edges.
[power]
workload = "test=workload"
from_ns = "table_loaded_ns"
to_ns = "stream_end_ns"
sources.VDD = [
  ["TopMetal2", 615.76, 62.74], ["TopMetal2", 1828.08, 62.74], ["TopMetal2", 3040.40, 62.74],
  ["TopMetal2", 615.76, 2859.94], ["TopMetal2", 1828.08, 2859.94], ["TopMetal2", 3040.40, 2859.94],
]
sources.VSS = [
  ["TopMetal2", 615.76, 24.94], ["TopMetal2", 1828.08, 24.94], ["TopMetal2", 3040.40, 24.94],
  ["TopMetal2", 615.76, 2897.74], ["TopMetal2", 1828.08, 2897.74], ["TopMetal2", 3040.40, 2897.74],
]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces the flops by scan flops and stitches the chains after the first global placement"

# DECKS
# Over 10,000 cells a release leaves the kit's extra rules out too.
[decks]
extra_rules = false
