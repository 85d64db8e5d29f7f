set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# centre of a macro pin, and the direction away from the macro along x
proc pin_place {iterm} {
  set box [$iterm getBBox]
  set macro [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set outward [expr {$x - [$macro xMin] < [$macro xMax] - $x ? -1 : 1}]
  return [list $x $y $outward]
}

# Each group bank address is selected next to its pin. The last select and
# the buffers between it and the pin move there from the hub, where placement
# leaves them driving the whole wire to the bank, and the repair that follows
# buffers the wires into the select instead. The address pins sit at the
# north end of each macro, so the lower row's selects land in the street
# between the rows and the upper row's along the north edge of the quarter.
set offset [expr {round(1.5 * $units)}]
set banks 0
set moved 0
foreach inst [$block getInsts] {
  if {![string match u_group.u_table_bank*.u_macro [$inst getName]]} {
    continue
  }
  incr banks
  foreach iterm [$inst getITerms] {
    if {![string match addr_in* [[$iterm getMTerm] getName]]} {
      continue
    }
    lassign [pin_place $iterm] x y outward
    set x [expr {$x + $outward * $offset}]
    set net [$iterm getNet]
    while {$net ne "NULL" && [llength [net_loads $net]] == 1} {
      set driver [net_driver $net]
      if {$driver eq "NULL"} {
        break
      }
      set cell [$driver getInst]
      if {[[$cell getMaster] isBlock] || [[$cell getMaster] isSequential]} {
        break
      }
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      incr moved
      set master [[$cell getMaster] getName]
      if {![regexp {^(BUF|INV|HB)} $master]} {
        break
      }
      set net [[$cell findITerm A] getNet]
    }
  }
}
if {$banks != 8 || $moved == 0} {
  error "place guide: $banks group banks found and $moved address select cells moved"
}
puts "place guide: $moved address select cells moved to the group bank pins"
