proc is_register {inst} {
  expr {[$inst findITerm SCD] ne "NULL"}
}

# Returns the cells from a macro output to the registers that capture it, through at most
# three gates, such as an enable multiplexer, and any buffers and inverters that placement
# added on the way.
proc capture_path {net depth} {
  set found {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set reader [$load getInst]
    if {[is_register $reader]} {
      if {[[$load getMTerm] getName] eq "D"} { lappend found $reader }
      continue
    }
    set outputs [lmap pin [$reader getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }]
    set repeater [regexp {^sg13g2_(buf|inv)_} [[$reader getMaster] getName]]
    if {(!$repeater && $depth == 0) || [llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} continue
    set beyond [capture_path [[lindex $outputs 0] getNet] [expr {$repeater ? $depth : $depth - 1}]]
    if {[llength $beyond]} { lappend found $reader {*}$beyond }
  }
  return $found
}
