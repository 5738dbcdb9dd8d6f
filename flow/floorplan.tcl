# CORE OUTLINE
# The flow sources this file inside a procedure, so the values that the procedures below
# share are made global.
global block dbu core_x core_y row_height channel_rows column_halo site_width \
  strap_width strap_centre strap_period
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set site_width 0.48
set row_height 3.78

# STRIPS
# A macro column is 740 um wide for the 702.8 um macros. The three logic strips share the
# rest in the proportions of the 2.95 mm outline (380, 820 and 310 um), and each column then
# moves to the nearest place where its centred macros clear the TopMetal1 straps (below).
set column_width 740.0
set logic_width [expr {$core_width - 2 * $column_width}]
set west_width [expr {$logic_width * 380.0 / 1510.0}]
set middle_width [expr {$logic_width * 820.0 / 1510.0}]

# MACROS BY NAME
proc find_macros {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName] -> key]} {
      dict set found $key $inst
    }
  }
  return $found
}
set slice_store [find_macros {(?:^|\.)(P[0-3])\.u_macro$}]
set lane_banks [find_macros {(?:^|\.)(E[0-7][ab])\.u_macro$}]
set case_tables [find_macros {(?:^|\.)(C[0-3])\.u_macro$}]
if {[dict size $slice_store] != 4 || [dict size $lane_banks] != 16 || [dict size $case_tables] != 4} {
  error "floorplan: expected 4 slice-store, 16 lane-bank and 4 case-table macros, found\
    [dict size $slice_store], [dict size $lane_banks] and [dict size $case_tables]"
}

# FACING PAIRS
# All signal pins of a master lie along one long edge, which its LEF gives. The lower macro
# of a pair is turned so that its pins face up and the upper one so that they face down,
# across a channel of 21 rows (79.4 um). Pairs repeat every 101 rows for the 2P macros and
# every 92 for the 1P ones, which leaves about 30 um between backs and puts every pin edge
# on a row boundary.
set channel_rows 21
set column_halo 10.0
proc pins_at_bottom {master} {
  set height [$master getHeight]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box yMax] > $height / 2} { return 0 }
      }
    }
  }
  return 1
}
proc place_pair {lower upper x pin_row} {
  global block dbu core_x core_y row_height channel_rows
  set facing_up [expr {[pins_at_bottom [$lower getMaster]] ? "MX" : "R0"}]
  set facing_down [expr {[pins_at_bottom [$upper getMaster]] ? "R0" : "MX"}]
  set pin_edge [expr {$core_y + $pin_row * $row_height}]
  set lower_height [expr {[[$lower getMaster] getHeight] / double($dbu)}]
  set upper_y [expr {$pin_edge + $channel_rows * $row_height}]
  place_macro -macro_name [$lower getName] -location [list $x [expr {$pin_edge - $lower_height}]] \
    -orientation $facing_up -exact
  place_macro -macro_name [$upper getName] -location [list $x $upper_y] -orientation $facing_down -exact
  $lower setPlacementStatus FIRM
  $upper setPlacementStatus FIRM
}

# Keep-outs around a stack of pairs: the side strips, the gaps between backs and a halo
# beyond the outer backs.
proc block_stack {x0 x1 macros channel_density} {
  global dbu column_halo row_height
  set boxes [lmap inst $macros { $inst getBBox }]
  set boxes [lsort -command {apply {{a b} { expr {[$a yMin] - [$b yMin]} }}} $boxes]
  set core [[ord::get_db_block] getCoreArea]
  set bottom [expr {max([$core yMin] / double($dbu), [[lindex $boxes 0] yMin] / double($dbu) - $column_halo)}]
  set top [expr {min([$core yMax] / double($dbu), [[lindex $boxes end] yMax] / double($dbu) + $column_halo)}]
  set left [expr {[[lindex $boxes 0] xMin] / double($dbu)}]
  set right [expr {[[lindex $boxes 0] xMax] / double($dbu)}]
  create_blockage -region [list $x0 $bottom $left $top]
  create_blockage -region [list $right $bottom $x1 $top]
  create_blockage -region [list $left $bottom $right [expr {[[lindex $boxes 0] yMin] / double($dbu)}]]
  create_blockage -region [list $left [expr {[[lindex $boxes end] yMax] / double($dbu)}] $right $top]
  for {set pair 1} {$pair < [llength $boxes] / 2} {incr pair} {
    set back_low [expr {[[lindex $boxes [expr {2 * $pair - 1}]] yMax] / double($dbu)}]
    set back_high [expr {[[lindex $boxes [expr {2 * $pair}]] yMin] / double($dbu)}]
    create_blockage -region [list $left $back_low $right $back_high]
  }
  # Every wire into or out of a channel passes its two mouths. Global routing overflowed there
  # once placement had filled the channels with other logic, so a channel takes cells up to
  # the given density, which leaves room for the pair's own hold cells, and the last 20 um at
  # each end take buffers only. The row along each pin edge is cut for the halo, and the next
  # three hold the capture registers, so these four stay out of the density limit, which the
  # legalizer would enforce on the registers.
  for {set pair 0} {$pair < [llength $boxes] / 2} {incr pair} {
    set channel_low [expr {[[lindex $boxes [expr {2 * $pair}]] yMax] / double($dbu) + 4 * $row_height}]
    set channel_high [expr {[[lindex $boxes [expr {2 * $pair + 1}]] yMin] / double($dbu) - 4 * $row_height}]
    create_blockage -region [list [expr {$left + 20.0}] $channel_low [expr {$right - 20.0}] $channel_high] \
      -max_density $channel_density
    create_blockage -soft -region [list $left $channel_low [expr {$left + 20.0}] $channel_high]
    create_blockage -soft -region [list [expr {$right - 20.0}] $channel_low $right $channel_high]
  }
}

# A macro edge under a TopMetal1 strap of the core grid (16 um wide, centred 13.6 um from the
# core edge, VDD and VSS alternating every 37.8 um, as in flow/pdn.tcl) stacks the macro grid's
# TopVia1 cuts onto those of the rail stacks beside it, which breaks cut spacing. Both edges
# must stay 1 um clear of every strap. For a given width that leaves one window of west-edge
# offsets in each strap period, so a stack goes to the site in a window nearest its centred place.
set strap_width 16.0
set strap_centre 13.6
set strap_period 37.8
proc clear_of_straps {x width} {
  global core_x site_width strap_width strap_centre strap_period
  set strap_start [expr {$core_x + $strap_centre - $strap_width / 2.0}]
  set low [expr {$strap_width + 1.0}]
  set high [expr {$strap_period - 1.0}]
  set rest [expr {fmod($width, $strap_period)}]
  set period [expr {floor(($x - $strap_start) / $strap_period)}]
  set best {}
  foreach wrap {0 1} {
    set window_low [expr {max($low, $low - $rest + $wrap * $strap_period)}]
    set window_high [expr {min($high, $high - $rest + $wrap * $strap_period)}]
    if {$window_low > $window_high} continue
    foreach step {-1 0 1} {
      set start [expr {$strap_start + ($period + $step) * $strap_period}]
      set x_low [expr {$start + $window_low}]
      set x_high [expr {$start + $window_high}]
      set site [expr {$core_x + round((min(max($x, $x_low), $x_high) - $core_x) / $site_width) * $site_width}]
      if {$site < $x_low} { set site [expr {$site + $site_width}] }
      if {$site > $x_high} { set site [expr {$site - $site_width}] }
      if {$site < $x_low || $site > $x_high} continue
      if {$best eq "" || abs($site - $x) < abs($best - $x)} { set best $site }
    }
  }
  if {$best eq ""} {
    error "floorplan: no place for a $width um macro clear of the straps near $x"
  }
  return $best
}

# CASE TABLES
# Two pairs of 1P macros against the north edge of the middle strip. The emit lanes and the
# lookup unit that read them then lie wholly south of the stack. With the stack level with
# the columns' tops, a tenth of the cells were placed in the band above it and their nets
# detoured round the stack's 785 x 665 um, over which no vertical track runs.
set table_width [expr {[[[dict get $case_tables C0] getMaster] getWidth] / double($dbu)}]
set table_height [expr {[[[dict get $case_tables C0] getMaster] getHeight] / double($dbu)}]
set table_pair_rows 92
set core_rows [expr {int(round($core_height / $row_height))}]
set table_top_row [expr {$core_rows - int(ceil($table_height / $row_height))}]
set table_pin_row [expr {$table_top_row - $channel_rows - $table_pair_rows}]

# COLUMNS A AND B
# Five pairs of 2P macros in each column, centred east to west, so that a blocked strip of
# equal width stays on each side.
set macro_width [expr {[[[dict get $slice_store P0] getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[[dict get $slice_store P0] getMaster] getHeight] / double($dbu)}]
set pair_rows 101
set stack_height [expr {4 * $pair_rows * $row_height + 2 * $macro_height + $channel_rows * $row_height}]
# The columns' tops stay 10 rows below the case tables. Level with the tables, the mouths of
# the columns' top channels and of the tables' channels all emptied into the 172 um gaps beside
# the tables, where global routing overflowed most (run 011a).
set table_bottom [expr {$table_pin_row * $row_height - $table_height}]
set first_pin_row [expr {int(floor(($table_bottom - 10 * $row_height - $stack_height + $macro_height) / $row_height))}]
set side_strip [expr {($column_width - $macro_width) / 2.0}]
set macro_a [clear_of_straps [expr {$core_x + $west_width + $side_strip}] $macro_width]
set column_a [expr {$macro_a - $side_strip}]
set middle_x [expr {$column_a + $column_width}]
set macro_b [clear_of_straps [expr {$core_x + $west_width + $column_width + $middle_width + $side_strip}] $macro_width]
set column_b [expr {$macro_b - $side_strip}]
set middle_width [expr {$column_b - $middle_x}]
puts [format "floorplan: column A at %.2f um, column B at %.2f um, middle strip %.2f um wide" \
  [expr {$column_a - $core_x}] [expr {$column_b - $core_x}] $middle_width]

set column_a_pairs {{P0 P1} {P2 P3} {E0a E0b} {E1a E1b} {E2a E2b}}
set column_b_pairs {{E3a E3b} {E4a E4b} {E5a E5b} {E6a E6b} {E7a E7b}}
set all_2p [dict merge $slice_store $lane_banks]
foreach {column x pairs} [list $column_a $macro_a $column_a_pairs $column_b $macro_b $column_b_pairs] {
  set pin_row $first_pin_row
  set placed {}
  foreach pair $pairs {
    lassign $pair lower upper
    place_pair [dict get $all_2p $lower] [dict get $all_2p $upper] $x $pin_row
    lappend placed [dict get $all_2p $lower] [dict get $all_2p $upper]
    incr pin_row $pair_rows
  }
  block_stack $column [expr {$column + $column_width}] $placed 30
}

# The tables are centred in the middle strip that the columns leave.
set table_x [clear_of_straps [expr {$middle_x + ($middle_width - $table_width) / 2.0}] $table_width]
set placed {}
foreach {lower upper} {C0 C1 C2 C3} {
  place_pair [dict get $case_tables $lower] [dict get $case_tables $upper] $table_x $table_pin_row
  lappend placed [dict get $case_tables $lower] [dict get $case_tables $upper]
  incr table_pin_row $table_pair_rows
}
block_stack [expr {$table_x - $column_halo}] [expr {$table_x + $table_width + $column_halo}] $placed 40

# SOUTH BAND UNITS
# The register side of the register block and the memory BIST controller stay in the band
# under column A, beside their pins, because the middle strip is the fullest. The core side
# of the register block follows its readers. Placement keeps other cells out of a region,
# so the region is only as tall as its registers need at half density.
set region [odb::dbRegion_create $block south_band]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region south_band]
set register_side [get_cells -quiet u_reg_block.*]
set band_area 0.0
foreach cell [concat [get_cells -quiet u_mbist_controller.*] \
  [lmap cell [all_registers -clock clk_reg -cells] { expr {$cell in $register_side ? $cell : [continue]} }]] {
  set inst [sta::sta_to_db_inst $cell]
  $group addInst $inst
  set band_area [expr {$band_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
}
set band_rows [expr {max(20, int(ceil(2.0 * $band_area / $column_width / $row_height)))}]
odb::dbBox_create $region [expr {int($column_a * $dbu)}] [expr {int($core_y * $dbu)}] \
  [expr {int(($column_a + $column_width) * $dbu)}] [expr {int(($core_y + $band_rows * $row_height) * $dbu)}]
puts "floorplan: south band region of $band_rows rows for [format %.0f $band_area] um2 of registers"

# CORE RESET
# The core's reset synchronizer sits in the middle of the die, so that its release reaches
# every register within a cycle.
set centre_x [expr {$core_x + $core_width / 2.0}]
set centre_y [expr {$core_y + $core_height / 2.0}]
set region [odb::dbRegion_create $block core_reset]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {int(($centre_x - 20.0) * $dbu)}] [expr {int(($centre_y - 20.0) * $dbu)}] \
  [expr {int(($centre_x + 20.0) * $dbu)}] [expr {int(($centre_y + 20.0) * $dbu)}]
set group [odb::dbGroup_create $region core_reset]
foreach cell [get_cells -quiet u_core_reset.*] {
  $group addInst [sta::sta_to_db_inst $cell]
}
