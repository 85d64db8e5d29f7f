source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]

# places of the start, to count moved cells
set start_places [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    dict set start_places [$inst getName] [$inst getLocation]
  }
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# edits from the netlist compare; every net and pin that they touch is kept
# so that its wires can be destroyed before the incremental route
set touched [dict create]
set new_cells {}
set new_registers {}
set clock_sources [dict create]
set old_nets {}

proc net {kind name} {
  set block [ord::get_db_block]
  set found [$block findNet $name]
  if {$found eq "NULL"} {
    if {$kind eq "routed"} {
      error "eco: no net $name in the routed design"
    }
    set found [odb::dbNet_create $block $name]
  }
  dict set ::touched $name 1
  return $found
}

proc cell {name master} {
  set found [[ord::get_db] findMaster $master]
  if {$found eq "NULL"} {
    error "eco: no master $master"
  }
  lappend ::new_cells [odb::dbInst_create [ord::get_db_block] $found $name]
}

proc register {name master} {
  cell $name $master
  lappend ::new_registers [lindex $::new_cells end]
}

proc connect {name pin net} {
  set inst [[ord::get_db_block] findInst $name]
  [$inst findITerm $pin] connect $net
}

proc clock_source {name net} {
  dict set ::clock_sources $name $net
}

proc move {name pin net} {
  set iterm [[[ord::get_db_block] findInst $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::old_nets [$old getName]
    dict set ::touched [$old getName] 1
  }
  $iterm disconnect
  $iterm connect $net
}

# a register of the base that the patched RTL names otherwise; the old name
# goes on record for the frozen check
set renamed_record [open $::env(REPORTS_DIR)/eco_renamed.txt w]

proc rename_cell {name new} {
  set block [ord::get_db_block]
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "eco: no cell $name to rename"
  }
  set old [$inst getName]
  if {[string first "\\\[" $old] >= 0} {
    set new [string map {[ \\[ ] \\]} $new]
  }
  if {![$inst rename $new]} {
    error "eco: $name cannot take the name $new"
  }
  puts $::renamed_record $old
}

# a cell that takes a cut wire's loads starts at the centre of those loads
set centred {}

proc centre {name} {
  lappend ::centred $name
}

proc move_port {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old [$bterm getNet]
  lappend ::old_nets [$old getName]
  dict set ::touched [$old getName] 1
  $bterm disconnect
  $bterm connect $net
}

source $::env(ECO_EDITS)
close $renamed_record
puts "eco: [llength $new_cells] cells added, [llength $new_registers] of them registers"

# sweep the gates that only the old cones read
set removed 0
set removed_record [open $::env(REPORTS_DIR)/eco_removed.txt w]
while {[llength $old_nets] > 0} {
  set old_nets [lassign $old_nets name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [$net isSpecial]} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  set driver [$net getFirstOutput]
  if {$loads > 0 || $driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [lsearch -exact $new_cells $inst] >= 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend old_nets [[$iterm getNet] getName]
      dict set touched [[$iterm getNet] getName] 1
    }
  }
  dict unset start_places [$inst getName]
  puts $removed_record [$inst getName]
  odb::dbInst_destroy $inst
  if {[llength [$net getITerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
  incr removed
}
close $removed_record
puts "eco: $removed dead cells removed"

# a new cell starts at the middle of the placed cells that it connects to,
# which are placed already, so the cells of a cone are placed from its ends
proc place_near {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour isPlaced]} {
        lassign [$neighbour getLocation] nx ny
        incr x $nx
        incr y $ny
        incr count
      }
    }
  }
  if {$count == 0} {
    return 0
  }
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
  return 1
}

set waiting {}
foreach inst $new_cells {
  if {[lsearch -exact $centred [$inst getName]] < 0} {
    lappend waiting $inst
    continue
  }
  set x 0
  set y 0
  set count 0
  foreach other [[[$inst findITerm Y] getNet] getITerms] {
    set neighbour [$other getInst]
    if {$neighbour ne $inst && [$neighbour isPlaced]} {
      lassign [$neighbour getLocation] nx ny
      incr x $nx
      incr y $ny
      incr count
    }
  }
  if {$count == 0} {
    error "eco: [$inst getName] drives nothing placed"
  }
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
}
for {set round 0} {$round < 50 && [llength $waiting] > 0} {incr round} {
  set later {}
  foreach inst $waiting {
    if {![place_near $inst]} {
      lappend later $inst
    }
  }
  set waiting $later
}
if {[llength $waiting] > 0} {
  error "eco: [llength $waiting] new cells connect to nothing placed"
}

# new flops take the clock leaf and the chain place of the nearest flop on
# their own gated clock; the new flop goes in front of it, and no chain
# takes more than one new flop, so chain lengths stay within one
proc clock_root {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      return $net
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} {
      return $net
    }
    set net [lindex $inputs 0]
  }
  return $net
}

set chains [dict create]
set record [open $::env(ECO_CHAINS_IN) r]
gets $record
while {[gets $record line] >= 0} {
  lassign [split $line "\t"] chain position name clock
  dict set chains $name $chain
}
close $record

set used_chains {}
set chain_record [open $::env(RESULTS_DIR)/scan_chains_eco.tsv w]
puts $chain_record "chain\tinstance\tin_front_of\tclock_leaf"
foreach flop $new_registers {
  set name [$flop getName]
  set source [dict get $clock_sources $name]
  lassign [$flop getLocation] fx fy
  set best ""
  set best_distance -1
  foreach candidate [$block getInsts] {
    if {![string match SDFH* [[$candidate getMaster] getName]] || $candidate eq $flop} {
      continue
    }
    if {[lsearch -exact $new_registers $candidate] >= 0} {
      continue
    }
    set candidate_name [$candidate getName]
    if {![dict exists $chains $candidate_name] || [dict get $chains $candidate_name] in $used_chains} {
      continue
    }
    set clock_net [[$candidate findITerm CLK] getNet]
    if {[clock_root $clock_net] ne $source} {
      continue
    }
    lassign [$candidate getLocation] cx cy
    set distance [expr {abs($cx - $fx) + abs($cy - $fy)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no flop on the clock of $name in a chain without a new flop"
  }
  set chain [dict get $chains [$best getName]]
  lappend used_chains $chain
  set leaf [[$best findITerm CLK] getNet]
  [$flop findITerm CLK] connect $leaf
  [$flop findITerm SE] connect [[$best findITerm SE] getNet]
  set scan_input [$best findITerm SI]
  set link [$scan_input getNet]
  $scan_input disconnect
  [$flop findITerm SI] connect $link
  $scan_input connect [[$flop findITerm QN] getNet]
  foreach net [list $leaf [[$best findITerm SE] getNet] $link [[$flop findITerm QN] getNet]] {
    dict set touched [$net getName] 1
  }
  puts $chain_record "$chain\t$name\t[$best getName]\t[$leaf getName]"
  puts "eco: $name joins chain $chain in front of [$best getName], clock leaf [$leaf getName]"
}
close $chain_record

# new cells are legalized with every other cell locked in place
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# repair sees only the new cells and the nets that the patch touched, so
# that it leaves the signed-off layout alone
source [file join [file dirname [info script]] eco_repair.tcl]

# every cell that moved, or is new, has its nets routed again
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  if {![dict exists $start_places $name]} {
    set changed 1
  } else {
    set changed [expr {[dict get $start_places $name] ne [$inst getLocation]}]
    if {$changed} {
      incr moved
    }
  }
  if {$changed} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $start_places]}]

set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect

set summary [open $::env(REPORTS_DIR)/eco_summary.rpt w]
puts $summary "cells added\t$added"
puts $summary "cells added by the patch\t[llength $new_cells]"
puts $summary "cells removed\t$removed"
puts $summary "cells moved\t$moved"
puts $summary "nets routed again\t$rerouted"
close $summary

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
