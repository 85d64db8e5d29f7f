read_lef $::env(READBACK_TECH_LEF)
read_lef $::env(READBACK_LEF)

set db [ord::get_db]
set master [$db findMaster wqm]
if {$master eq "NULL"} {
  error "lef readback: no block wqm in $::env(READBACK_LEF)"
}
set units [[$db getTech] getDbUnitsPerMicron]
set notch_x [expr {round($::env(READBACK_NOTCH_X) * $units)}]
set notch_y [expr {round($::env(READBACK_NOTCH_Y) * $units)}]
set width [$master getWidth]
set height [$master getHeight]

# anything of the block inside the notch, obstructions and pin shapes alike
proc in_notch {box} {
  return [expr {[$box xMax] > $::notch_x && [$box yMax] > $::notch_y}]
}

set blocked {}
set layers {}
foreach box [$master getObstructions] {
  lappend layers [[$box getTechLayer] getName]
  if {[in_notch $box]} {
    lappend blocked "obstruction on [[$box getTechLayer] getName]"
  }
}
set pins 0
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr pins
      if {[in_notch $box]} {
        lappend blocked "pin [$mterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}

puts "lef readback: block wqm, [expr {$width / double($units)}] by [expr {$height / double($units)}] um,\
  [llength [$master getMTerms]] pins with $pins shapes, obstructions on [llength [lsort -unique $layers]] layers"
if {[llength $blocked] > 0} {
  puts "lef readback: FAIL, the notch above x [expr {$notch_x / double($units)}] and y [expr {$notch_y / double($units)}] um\
    holds [llength $blocked] shapes, such as [lindex $blocked 0]"
  exit 1
}
puts "lef readback: the notch above x [expr {$notch_x / double($units)}] and y [expr {$notch_y / double($units)}] um is free on every layer"
