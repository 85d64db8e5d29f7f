set block [ord::get_db_block]

# Every link is a hold path with no logic on it, so a link between two
# leaves of the tree needs buffers for their skew. Each chain keeps its flops
# and its ends, and is ordered again leaf by leaf.
set chains [dict create]
set clocks [dict create]
set record [open $::env(RESULTS_DIR)/scan_chains.tsv r]
gets $record
while {[gets $record line] >= 0} {
  lassign [split $line "\t"] chain position name clock
  dict lappend chains $chain $name
  dict set clocks $chain $clock
}
close $record

proc location {inst} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  return [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc first_stage {inst} {
  set leaf [lindex [split [$inst getName] "./"] end]
  regsub {\$.*$} $leaf "" leaf
  regsub {\[[0-9]+\]$} $leaf "" leaf
  return [expr {$leaf eq $::env(SCAN_SYNC_FIRST_STAGE)}]
}

# nearest neighbour from a start point, within one leaf
proc order_leaf {flops x y} {
  set ordered {}
  while {[llength $flops] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach flop $flops {
      lassign [lindex $flop 1] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    lappend ordered $flop
    lassign [lindex $flop 1] x y
    set flops [lreplace $flops $best $best]
  }
  return $ordered
}

set removed 0
set file [open $::env(RESULTS_DIR)/scan_chains_cts.tsv w]
puts $file "chain\tposition\tinstance\tclock"
foreach chain [lsort -integer [dict keys $chains]] {
  set names [dict get $chains $chain]
  set first [$block findInst [lindex $names 0]]

  # the chain's ends: the net into the first SI, and the pin that the last
  # QN drives towards scan_out, past any output buffer
  set head [[$first findITerm SI] getNet]
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tail $port
  set driver [[$port getNet] getFirstOutput]
  if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isSequential]} {
    set tail [input_of [$driver getInst]]
  }

  # leaves, by the cell that drives each flop's clock
  set leaves [dict create]
  foreach name $names {
    set inst [$block findInst $name]
    set leaf [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
    dict lappend leaves [$leaf getName] [list $inst [location $inst]]
  }

  # leaves go up the west half of the chain's slice and back down the east
  # half, by their centres, as the first order did with single flops
  set centres {}
  dict for {leaf flops} $leaves {
    set sum_x 0
    set sum_y 0
    foreach flop $flops {
      lassign [lindex $flop 1] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $flops]
    lappend centres [list $leaf [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
  }
  set by_x [lsort -real -index 1 $centres]
  set half [expr {[llength $names] / 2}]
  set west {}
  set east {}
  set counted 0
  foreach centre $by_x {
    if {$counted < $half} {
      lappend west $centre
    } else {
      lappend east $centre
    }
    incr counted [lindex $centre 3]
  }
  set route [concat [lsort -real -index 2 $west] [lsort -real -decreasing -index 2 $east]]

  lassign [location $first] x y
  set ordered {}
  foreach centre $route {
    set part [order_leaf [dict get $leaves [lindex $centre 0]] $x $y]
    lassign [lindex $part end 1] x y
    set ordered [concat $ordered $part]
  }

  # never end on a synchronizer's first stage
  set end [expr {[llength $ordered] - 1}]
  while {$end >= 0 && [first_stage [lindex $ordered $end 0]]} {
    incr end -1
  }
  set tail_flop [lindex $ordered $end]
  set ordered [concat [lreplace $ordered $end $end] [list $tail_flop]]

  # take every SI off its net
  set stale [list [$tail getNet]]
  foreach flop $ordered {
    set si [[lindex $flop 0] findITerm SI]
    set net [$si getNet]
    $si disconnect
    if {$net ne "NULL" && $net ne $head} {
      lappend stale $net
    }
  }

  set previous $head
  set position 0
  foreach flop $ordered {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $qn connect $previous
    }
    puts $file "$chain\t$position\t[$inst getName]\t[dict get $clocks $chain]"
    incr position
  }
  $tail disconnect
  $tail connect $previous

  # remove buffers that served the old links alone
  while {[llength $stale] > 0} {
    set stale [lassign $stale net]
    if {[$net isSpecial] || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [$net getFirstOutput]
    if {$loads > 0 || $driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} {
      continue
    }
    set inst [$driver getInst]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend stale [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }

  puts "scan restitch: chain $chain, [llength $ordered] flops on [dict size $leaves] leaves"
}
close $file
puts "scan restitch: $removed buffers of old links removed"
