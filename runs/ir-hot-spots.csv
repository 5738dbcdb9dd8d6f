rail,x_um,y_um,before_mv,before_run,cause,cleared_by
VDD,27,1097,16.8,"860602e base layout, 10 um straps, 569.8 mW","west third at mid-height, the farthest point from the six taps: the current runs north and south on the TopMetal1 straps","TopMetal1 and TopMetal2 straps widened from 10 to 16 um over the whole core"
VDD,393,1838,16.6,"860602e base layout, 10 um straps, 569.8 mW","as above, beside column A","as above"
VSS,379,1849,17.1,"860602e base layout, 10 um straps, 569.8 mW","as above, on the ground side","as above"
VSS,904,1055,16.9,"860602e base layout, 10 um straps, 569.8 mW","slice store P2 in column A at mid-height, far from the taps","as above"
