set block [ord::get_db_block]

proc is_buffer {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# nets of a clock tree, from its port through buffers, inverters and clock
# gates
proc tree_nets {root} {
  set found {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_buffer $inst] || ([[$iterm getMTerm] getName] eq "CLK" && [string match ICG* [[$inst getMaster] getName]])} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      }
    }
  }
  return $found
}

# trunk rule on every clock net that drives only the tree itself
set trunks 0
foreach port {clk reg_clk} {
  foreach net [tree_nets [[$block findBTerm $port] getNet]] {
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![is_buffer [$iterm getInst]]} {
        set leaf 1
      }
    }
    if {!$leaf} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      incr trunks
    }
  }
}
puts "cts: clock_trunk rule on $trunks nets"

source [file join [file dirname [info script]] scan_restitch.tcl]
detailed_placement

# port budgets count from the mean clock arrival, which exists only once the
# tree is built, so the constraints are read again before timing repair
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
