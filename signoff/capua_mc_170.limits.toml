# Capua-MC marching-cubes mesh extractor, 170 MHz speed grade, one flat level, IHP SG13G2.
# The same design and layout as the specification's 160 MHz grade, held to a core clock of
# 170 MHz. Every other figure is the specification's: the port budgets stay in nanoseconds,
# because the neighbours' delays at the slow corner do not shrink with the period.
# Corners are the kit's defaults: slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C.

kind = "block"
kit = "ihp-sg13g2"

# Twice the planned 100,000 cell instances, because synthesis settings alone
# move the count by half. The size check allows 1.5 times this figure.
cells = 200000

[limits]
# Static drop of 2% per rail at 1.25 times the power-virus power. The drop is
# linear in current, so at the workload's own power the bar is 2.0 / 1.25.
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# CLOCKS, FUNCTIONAL MODE
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 5.882
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.19]

# CLOCKS, SCAN SHIFT MODE
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.19]

# PORT BUDGETS, FUNCTIONAL MODE
# Voxel stream from the fusion engine, which abuts west.
[[timing.port]]
name = "voxel_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 10

# Vertex and triangle streams to the mesh writer, across the die.
[[timing.port]]
name = "vertex_*"
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "triangle_*"
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 20

# Neighbor-vertex lookups, north.
[[timing.port]]
name = "lookup_*"
modes = ["func"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.8]
driver = "sg13g2_buf_4"
load_ff = 10

# Register port on clk_reg, south.
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Clocks, resets and test ports, south. A test port that is timed in
# functional mode gets 40% of its clock's period, as the register port has.
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10

# PORT BUDGETS, SCAN SHIFT MODE
# Every port in shift is held to the register port's 16 ns at 25 MHz.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

# THROUGHPUT
# A block is 33 x 33 x 33 distances (the block and its lower neighbors'
# face layers) in 4,493 beats after one header beat. About 4,500 cycles a
# block is taken as 4,500 within 1%.
[[goal]]
figure = "bench_block_cycles"
max = 4545

# OUTLINE
# Fixed at RTL freeze (443a7f6): 4.062 mm2 of placed cells and 2.298 mm2 of
# macros at the specification's 62% utilization give a core of 3,580.8 x
# 2,865.2 um and, with the margins of the first layout, a die of 3,600.0 x
# 2,887.9 um. The rectangle is 1.25:1, wider east-west.
[[goal]]
figure = "die_area_um2"
max = 10400000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.24
max = 1.26
