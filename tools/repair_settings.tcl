# Settings of the layout tool's repair, stored in the design at the floorplan and kept by
# every later stage and the timing ECO. At its default price of area, setup repair stopped
# with room left in the core (RSZ-9933 at placement and global route, 62% of the cells' area
# free) and the clock missed by 0.5 ns; the tool's own advice for a core with room is 10 to
# 30. With the clock still missed, it also closes the ends within reach.
set_opt_config -area_per_period 10 -close_reachable 1
