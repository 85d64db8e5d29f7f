set block [ord::get_db_block]

# Every link is a hold path with no logic on it, and a link between two
# leaves pays for the derates on the part of the tree that they do not
# share. Each chain keeps its flops and its ends, and is ordered again leaf
# by leaf, with the leaves in the order of a walk down the tree.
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

# rank of every cell of the clock trees, depth first, the loads of each net
# taken by place
proc rank_tree {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list [$iterm getInst] $x $y]
    }
  }
  foreach load [lsort -integer -index 2 [lsort -integer -index 1 $loads]] {
    set inst [lindex $load 0]
    set master [$inst getMaster]
    if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
      continue
    }
    dict set ::tree_rank [$inst getName] [dict size $::tree_rank]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        rank_tree [$iterm getNet]
      }
    }
  }
}

set ::tree_rank [dict create]
foreach port {clk reg_clk} {
  rank_tree [[$block findBTerm $port] getNet]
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
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    set leaf [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
    dict lappend leaves $leaf [list $inst [location $inst]]
  }

  set route {}
  foreach leaf [dict keys $leaves] {
    set rank [expr {[dict exists $::tree_rank $leaf] ? [dict get $::tree_rank $leaf] : -1}]
    lappend route [list $leaf $rank]
  }
  set route [lsort -integer -index 1 $route]

  lassign [location $first] x y
  set ordered {}
  foreach leaf $route {
    set part [order_leaf [dict get $leaves [lindex $leaf 0]] $x $y]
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
