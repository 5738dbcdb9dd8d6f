# SETUP REPAIR
# Placement keeps none of the buffers of its timing mode, because they were strung into
# chains that the repair could not undo, so setup is repaired once here on legal cells.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose

# CAPTURE REGISTERS
# From here on the capture registers may be resized and the tree builder must reach them.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "place repair: $released capture cells released"
estimate_parasitics -placement
