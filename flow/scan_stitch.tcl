set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# the pins are fixed at the floorplan, so the flow skips its first global
# placement; the chains need places to be ordered by
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -density $::env(PLACE_DENSITY) -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# the port that clocks a pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inputs {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs $pin
      }
    }
    set next [$driver findITerm CLK]
    if {$next eq "NULL"} {
      if {[llength $inputs] != 1} {
        return ""
      }
      set next [lindex $inputs 0]
    }
    set net [$next getNet]
  }
  return ""
}

# scan flops by clock domain, at their places
set domains [dict create clk {} reg_clk {}]
set first_stage {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $domains $root]} {
    error "scan stitch: [$inst getName] is clocked from '$root', neither clk nor reg_clk"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $inst [expr {$x / double($units)}] [expr {$y / double($units)}]]
  set leaf [lindex [split [$inst getName] "./"] end]
  regsub {\$.*$} $leaf "" leaf
  regsub {\[[0-9]+\]$} $leaf "" leaf
  if {$leaf eq $::env(SCAN_SYNC_FIRST_STAGE)} {
    lappend first_stage $inst
  }
}

# a chain goes north up the west half of its slice and back down the east
# half, so that both its ends lie near the south edge
proc order_slice {flops} {
  set by_x [lsort -real -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -real -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
  return [concat $up $down]
}

# clk flops in vertical slices of equal count, one chain a slice, west to east
set chains {}
set core_flops [lsort -real -index 1 [dict get $domains clk]]
set core_chains $::env(SCAN_CORE_CHAINS)
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [order_slice [lrange $core_flops $first $last]]
}
lappend chains [order_slice [dict get $domains reg_clk]]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $qn connect $net
  }
  return $net
}

set record [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $record "chain\tposition\tinstance\tclock"
set chain 0
foreach flops $chains {
  if {[llength $flops] == 0} {
    error "scan stitch: chain $chain has no flops"
  }
  set clock [expr {$chain < $core_chains ? "clk" : "reg_clk"}]

  # a chain never ends on a synchronizer's first stage, which would drive
  # the scan output straight from a metastable flop
  set end [expr {[llength $flops] - 1}]
  while {$end >= 0 && [lsearch -exact $first_stage [lindex $flops $end 0]] >= 0} {
    incr end -1
  }
  if {$end < 0} {
    error "scan stitch: chain $chain holds only synchronizer first stages"
  }
  set tail [lindex $flops $end]
  set flops [concat [lreplace $flops $end $end] [list $tail]]

  set previous [port_net $block "scan_in\[$chain\]"]
  set position 0
  foreach flop $flops {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst]
    puts $record "$chain\t$position\t[$inst getName]\t$clock"
    incr position
  }

  # scan_out is tied low in the RTL; take it off the tie and onto the chain
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  if {$tied ne "NULL"} {
    $port disconnect
    set loads [expr {[llength [$tied getBTerms]] + [llength [$tied getITerms]] - 1}]
    set tie [lindex [$tied getITerms] 0]
    if {$loads == 0 && $tie ne "" && [string match TIE* [[[$tie getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $tied
    }
  }
  $port connect $previous

  puts "scan stitch: chain $chain on $clock, [llength $flops] flops"
  incr chain
}
close $record
