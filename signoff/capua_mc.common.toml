# The part of the sign-off configuration that both speed grades share: the design, the layout,
# the macros, the power run, the structure and the decks. Each grade's configuration
# (capua_mc.toml for the specification's 160 MHz, capua_mc_170.toml for 170 MHz) includes its
# locked limits and this file, and gives the modes with the grade's core clock period.
design = "design.json"

# The build folder and the layout variant: the signed-off layout is the timing ECO's
# (layout = "eco"); the ECO's own extraction run reads the finished database with -D layout=base.
[vars]
build = "build/capua_mc"
layout = "eco"

# LAYOUT
# The signed-off layout is the timing ECO's (make eco), made on the finished database.
[files]
synth = "$build/synth/capua_mc.v"
def = "$build/layout/results/ihp-sg13g2/capua_mc/$layout/6_final.def"
gds = "$build/layout/results/ihp-sg13g2/capua_mc/$layout/6_final.gds"

# The models wrap the kit's behavioural cores with a stuck-bit option for the BIST runs, which
# stays off unless a run names a fault.
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/macro_fault.sv", "tb/sram_2p_model.sv",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/sram_1p_model.sv",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# POWER
# The window leaves out the case-table load, so that the drop is judged at streaming power.
# The workload runs at the grade's period, which each grade's configuration sets.
# Each rail is fed at six taps on its outermost TopMetal2 straps, at 1/6, 1/2 and 5/6 of the
# core width on the north and south edges.
[power]
workload = "test=workload +period_ns=$period"
from_ns = "table_loaded_ns"
to_ns = "stream_end_ns"
sources.VDD = [
  ["TopMetal2", 606.40, 62.74], ["TopMetal2", 1800.00, 62.74], ["TopMetal2", 2993.60, 62.74],
  ["TopMetal2", 606.40, 2859.94], ["TopMetal2", 1800.00, 2859.94], ["TopMetal2", 2993.60, 2859.94],
]
sources.VSS = [
  ["TopMetal2", 606.40, 24.94], ["TopMetal2", 1800.00, 24.94], ["TopMetal2", 2993.60, 24.94],
  ["TopMetal2", 606.40, 2822.14], ["TopMetal2", 1800.00, 2822.14], ["TopMetal2", 2993.60, 2822.14],
]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["vertex_data[60]", "vertex_data[61]", "vertex_data[62]", "vertex_data[63]", "vertex_data[124]", "vertex_data[125]", "vertex_data[126]", "vertex_data[127]", "vertex_data[188]", "vertex_data[189]", "vertex_data[190]", "vertex_data[191]", "vertex_data[252]", "vertex_data[253]", "vertex_data[254]", "vertex_data[255]", "vertex_data[316]", "vertex_data[317]", "vertex_data[318]", "vertex_data[319]", "vertex_data[380]", "vertex_data[381]", "vertex_data[382]", "vertex_data[383]", "vertex_data[444]", "vertex_data[445]", "vertex_data[446]", "vertex_data[447]", "vertex_data[508]", "vertex_data[509]", "vertex_data[510]", "vertex_data[511]"]
reason = "bits 63:60 of each vertex word are zero by the vertex word format"

# CROSSINGS
# clk and clk_reg meet only in the register block. The handshake, BIST, live and flush flags
# and the table FIFO's Gray pointers cross through two flops; the payloads beside them are
# held until the synchronized flag that announces them arrives.
[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_controller.bist_active", "u_mbist_controller.bist_done",
        "u_reg_block.bist_ack", "u_reg_block.bist_req",
        "u_reg_block.cfg_ack", "u_reg_block.cfg_req", "u_reg_block.cfg_valid",
        "u_reg_block.snapshot_ack", "u_reg_block.snapshot_req", "u_reg_block.core_live",
        "u_reg_block.register_live", "u_reg_block.write_flush_done", "u_reg_block.write_flushed",
        "u_reg_block.u_table_fifo.rd_gray", "u_reg_block.u_table_fifo.wr_gray"]
reason = "four-phase handshakes, BIST, live and table FIFO flush flags, and the table FIFO's Gray pointers"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_reg_n"]
reason = "each asserted asynchronously in its own clock only and released through a synchronizer there; each flushes the other clock's half of the table FIFO through a two-flop synchronizer in that clock"

[[crossing]]
scheme = "qualified"
from = ["u_reg_block.u_table_fifo.entries"]
to = ["u_reg_block.table_wr_data", "u_reg_block.table_wr_entry"]
reason = "FIFO words, read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_reg_block.send_base", "u_reg_block.send_enable", "u_reg_block.snapshot_select"]
to = ["u_reg_block.cfg_vertex_base", "u_reg_block.cfg_enable", "u_reg_block.snapshot_data"]
reason = "configuration and counter select, held from the request until its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_reg_block.snapshot_data", "u_mbist_controller.bist_first_fail", "u_mbist_controller.bist_fail"]
to = ["u_reg_block.snapshot_held", "u_reg_block.bist_first_held", "u_reg_block.bist_fail_held"]
reason = "counter snapshot and BIST result, held from their acknowledge or done flag until the next request"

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
