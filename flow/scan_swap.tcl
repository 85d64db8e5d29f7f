set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# plain flops to their scan twins; SDFH keeps D, CLK and QN, and gives
# QN = !D in function as DFFHQN does. The masters differ in pin count, which
# swapMaster refuses, so each flop is made anew under its own name.
set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan eq "NULL"} {
      lappend refused [$inst getName]
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan $name]
    foreach {pin net} $connections {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
    lappend refused [$inst getName]
  }
}

if {[llength $refused] > 0} {
  error "scan swap: [llength $refused] registers have no scan twin, such as [lrange $refused 0 4]"
}
puts "scan swap: $swapped flops now scan flops, their enables on scan_en"
