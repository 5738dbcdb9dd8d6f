# Fitted to sign-off's extraction of the base layout at slow, as the parasitic correlation
# record gives. Capacitance is scaled by corner as sign-off scales the one nominal model of the
# extraction rules (1.12 at slow, 0.88 at fast), and resistance is the same at every corner.
# A corner of another name takes the nominal values.
set ::corner_scale {slow 1.12 typ 1.0 fast 0.88}

# LAYERS AND PLACEMENT
# Layer resistance is the extraction's per routed micron. Layer capacitance is the
# extraction's per routed micron less the 13% that the global-route estimate adds of its own.
# The placement values take in the vias and the routed length, 1.09 times the Steiner length
# over the signal nets. The nets of the worst paths were routed 1.45 times theirs, which no
# single value follows without making every other net as pessimistic. Clock trunks are
# estimated with the layer values at placement too.
# The loop runs in a scope of its own, so that the scripts that source this file keep their
# variables of the same names.
apply {{} {
  foreach corner [sta::corners] {
    set name [$corner name]
    set scale [expr {[dict exists $::corner_scale $name] ? [dict get $::corner_scale $name] : 1.0}]
    foreach {layer resistance capacitance} {
      Metal2 4.40E-04 1.68E-04
      Metal3 4.40E-04 1.61E-04
      Metal4 4.40E-04 1.63E-04
      Metal5 4.40E-04 1.19E-04
    } {
      set_layer_rc -corner $name -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
    set_wire_rc -corner $name -signal -resistance 2.51E-03 -capacitance [expr {1.84E-04 * $scale}]
    set_wire_rc -corner $name -clock -resistance 1.43E-03 -capacitance [expr {1.50E-04 * $scale}]
  }
}}

# VIAS
# The technology LEF's values. These replace the database's own, which the extraction reads,
# so the platform's file, ten times lower, had taken them out of the router's extraction too.
set_layer_rc -via Via1 -resistance 20.0E-03
set_layer_rc -via Via2 -resistance 20.0E-03
set_layer_rc -via Via3 -resistance 20.0E-03
set_layer_rc -via Via4 -resistance 20.0E-03
set_layer_rc -via TopVia1 -resistance 4.0E-03
set_layer_rc -via TopVia2 -resistance 2.2E-03
