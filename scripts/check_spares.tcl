# Spare cells and their ties on a database from the spare stage on (openroad; TXE_ODB names it)

proc fail_run {message} {
  puts "check_spares: cannot run: $message"
  exit 1
}

if {![info exists ::env(TXE_ODB)] || ![file readable $::env(TXE_ODB)]} {
  fail_run "set TXE_ODB to a readable database"
}
read_db $::env(TXE_ODB)
set block [ord::get_db_block]

set region [$block findRegion TX]
if {$region eq "NULL"} {
  fail_run "the database has no region TX"
}
set box [lindex [$region getBoundaries] 0]
set vdd [$block findNet VDD]
set vdd_tx [$block findNet VDD_TX]
set vss [$block findNet VSS]
if {$vdd eq "NULL" || $vdd_tx eq "NULL" || $vss eq "NULL"} {
  fail_run "the supply nets VDD, VDD_TX and VSS are not all in the database"
}

set faults {}

proc fault {text} {
  global faults
  lappend faults $text
}

proc centre {inst} {
  set bounds [$inst getBBox]
  return [list [expr {([$bounds xMin] + [$bounds xMax]) / 2.0}] [expr {([$bounds yMin] + [$bounds yMax]) / 2.0}]]
}

# Supply by place: VDD_TX for a centre strictly inside the TX region
proc supply_at {x y} {
  global box
  if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
    return VDD_TX
  }
  return VDD
}

# Masters by type, and each group's supply by its name
set masters {
  dff   SDFHx1_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_R
  nor2  NOR2x1_ASAP7_75t_R
  inv   INVx1_ASAP7_75t_R
  buf   BUFx2_ASAP7_75t_R
  aoi22 AOI22x1_ASAP7_75t_R
  oai22 OAI22x1_ASAP7_75t_R
  xor2  XOR2x2_ASAP7_75t_R
  xnor2 XNOR2x2_ASAP7_75t_R
  ao22  AO22x1_ASAP7_75t_R
  and2  AND2x2_ASAP7_75t_R
  tielo TIELOx1_ASAP7_75t_R
  tiehi TIEHIx1_ASAP7_75t_R
}

proc group_supply {group} {
  return [expr {[string match "tx*" $group] ? "VDD_TX" : "VDD"}]
}

# Spares that a change has put to use (TXE_SPARES_USED, names apart by
# spaces) are held as logic: every input on a functional net or its group's
# TIEHI, every output driving a load
set used {}
if {[info exists ::env(TXE_SPARES_USED)]} {
  foreach name $::env(TXE_SPARES_USED) {
    dict set used $name 1
  }
}
dict for {name -} $used {
  if {![string match "spare_*" $name] || [$block findInst $name] eq "NULL"} {
    fault "$name: listed as a spare in use, but no such spare in the database"
  }
}

# Spares by name
set spares {}
set groups {}
set spare_group {}
set spare_type {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match "spare_*" $name]} {
    continue
  }
  if {![regexp {^spare_(tx|aon)([1-9][0-9]*)_([a-z0-9]+)_(0|[1-9][0-9]*)$} $name -> prefix number type index]} {
    fault "$name: not a spare name (spare_<group>_<type>_<n>)"
    continue
  }
  set group $prefix$number
  if {![dict exists $masters $type]} {
    fault "$name: no spare type $type"
    continue
  }
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $masters $type]} {
    fault "$name: $master, wanted [dict get $masters $type] for $type"
  }
  if {$type in {tielo tiehi} && $index != 0} {
    fault "$name: a second $type in $group"
  }
  if {$type eq "and2" && $prefix eq "tx"} {
    fault "$name: a clamp gate in a VDD_TX group"
  }
  dict set spare_group $name $group
  dict set spare_type $name $type
  dict lappend groups $group $inst
  lappend spares $inst
}
if {[llength $spares] == 0} {
  fault "no spare cells in the database"
}
foreach group [dict keys $groups] {
  foreach tie {tielo tiehi} {
    if {[$block findInst spare_${group}_${tie}_0] eq "NULL"} {
      fault "group $group has no spare_${group}_${tie}_0"
    }
  }
}

# A net that only its group's TIELO or TIEHI drives, with no port
proc tie_net {net group} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [[$iterm getInst] getName]
    }
  }
  return [expr {[llength $drivers] == 1 && [lindex $drivers 0] in [list spare_${group}_tielo_0 spare_${group}_tiehi_0]}]
}

# Pins, rails and place of every spare
set spare_nets {}
set tie_nets {}
foreach inst $spares {
  set name [$inst getName]
  set group [dict get $spare_group $name]
  set type [dict get $spare_type $name]
  if {![$inst isPlaced]} {
    fault "$name: not placed"
    continue
  }
  if {![$inst isDoNotTouch]} {
    fault "$name: dont_touch not set"
  }

  set wanted [group_supply $group]
  lassign [centre $inst] x y
  if {[supply_at $x $y] ne $wanted} {
    fault "$name: $wanted group cell [expr {$wanted eq "VDD_TX" ? "outside" : "inside"}] the TX region"
  }
  set power [$inst findITerm VDD]
  set ground [$inst findITerm VSS]
  if {$power eq "NULL" || [$power getNet] eq "NULL" || [[$power getNet] getName] ne $wanted} {
    fault "$name: VDD pin [expr {$power eq "NULL" || [$power getNet] eq "NULL" ? "unconnected" : "on [[$power getNet] getName]"}], wanted $wanted"
  }
  if {$ground eq "NULL" || [$ground getNet] ne $vss} {
    fault "$name: VSS pin not on VSS"
  }

  if {[dict exists $used $name]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin "$name/[[$iterm getMTerm] getName]"
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        fault "$pin: in use but unconnected"
      } elseif {[$iterm isInputSignal] && [string match "spare_*_tielo" [$net getName]]} {
        fault "$pin: in use but still on the tie net [$net getName]"
      } elseif {[$iterm isInputSignal] && [string match "spare_*_tiehi" [$net getName]] \
          && [$net getName] ne "spare_${group}_tiehi"} {
        fault "$pin: on [$net getName], the TIEHI of another group"
      } elseif {[$iterm isOutputSignal] && [llength [$net getITerms]] < 2 && [llength [$net getBTerms]] == 0} {
        fault "$pin: in use but drives nothing"
      }
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin "$name/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set spare_nets [$net getName] $net
      if {[$net getSigType] eq "CLOCK"} {
        fault "$pin: on the clock net [$net getName]"
      }
    }
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL"} {
        fault "$pin: input unconnected"
      } elseif {![tie_net $net $group]} {
        fault "$pin: on [$net getName], not a tie net of its group $group"
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      if {$type in {tielo tiehi}} {
        dict set tie_nets [$net getName] [list $net $name $group]
      } elseif {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        fault "$pin: drives [$net getName]"
      }
    }
  }
}

# Tie nets load their own group's spares alone
dict for {net_name entry} $tie_nets {
  lassign $entry net tie group
  if {![$net isDoNotTouch]} {
    fault "$net_name: dont_touch not set"
  }
  foreach iterm [$net getITerms] {
    set load [[$iterm getInst] getName]
    if {$load ne $tie && (![dict exists $spare_group $load] || [dict get $spare_group $load] ne $group)} {
      fault "$tie: its net $net_name loads $load/[[$iterm getMTerm] getName], not a spare of $group"
    }
  }
}

# No spare net reaches other logic or a port, so none is on a scan chain or
# clock tree
dict for {net_name net} $spare_nets {
  foreach port [$net getBTerms] {
    fault "$net_name: a spare net on the port [$port getName]"
  }
  foreach iterm [$net getITerms] {
    set other [[$iterm getInst] getName]
    if {![dict exists $spare_group $other]} {
      fault "$net_name: a spare net reaches the non-spare cell $other"
      break
    }
  }
}

# Group centres, the mean of their cells' centres, in buckets by x
set reach_um 50.0
set dbu_per_um [$block getDbUnitsPerMicron]
set reach [expr {$reach_um * $dbu_per_um}]
set buckets {}
set centres {}
dict for {group cells} $groups {
  set sum_x 0.0
  set sum_y 0.0
  set placed 0
  foreach inst $cells {
    if {[$inst isPlaced] && ![dict exists $used [$inst getName]]} {
      lassign [centre $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr placed
    }
  }
  if {$placed == 0} {
    continue
  }
  set supply [group_supply $group]
  set x [expr {$sum_x / $placed}]
  set y [expr {$sum_y / $placed}]
  dict lappend centres $supply [list $group $x $y]
  dict lappend buckets "$supply [expr {int(floor($x / $reach))}]" [list $group $x $y]
}

proc nearest {x y candidates} {
  set best ""
  set best_distance Inf
  foreach entry $candidates {
    lassign $entry group group_x group_y
    set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
    if {$distance < $best_distance} {
      set best $group
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# Every standard cell within reach of a group of its own supply. A group
# within reach lies in the cell's bucket or a neighbour; the others are
# searched only for a cell out of reach, to report its true distance.
set worst [dict create VDD {0 "" ""} VDD_TX {0 "" ""}]
set cells [dict create VDD 0 VDD_TX 0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  lassign [centre $inst] x y
  set supply [supply_at $x $y]
  dict incr cells $supply
  if {![dict exists $centres $supply]} {
    continue
  }
  set bucket [expr {int(floor($x / $reach))}]
  set candidates {}
  foreach key [list "$supply [expr {$bucket - 1}]" "$supply $bucket" "$supply [expr {$bucket + 1}]"] {
    if {[dict exists $buckets $key]} {
      lappend candidates {*}[dict get $buckets $key]
    }
  }
  lassign [nearest $x $y $candidates] group distance
  if {$distance > $reach} {
    lassign [nearest $x $y [dict get $centres $supply]] group distance
  }
  if {$distance > [lindex [dict get $worst $supply] 0]} {
    dict set worst $supply [list $distance [$inst getName] $group]
  }
  if {$distance > $reach} {
    fault [format "%s: %.2f um from the nearest %s group (%s), beyond the %.0f um reach" \
      [$inst getName] [expr {$distance / $dbu_per_um}] $supply $group $reach_um]
  }
}

# Per supply: groups, spares by type, worst distance
puts "check_spares: [file tail $::env(TXE_ODB)]: [llength $spares] spares in [dict size $groups] groups, [dict size $used] of them in use, [expr {[dict get $cells VDD] + [dict get $cells VDD_TX]}] placed cells held to the $reach_um um reach"
foreach supply {VDD_TX VDD} {
  set count [expr {[dict exists $centres $supply] ? [llength [dict get $centres $supply]] : 0}]
  if {$count == 0} {
    fault "no spare group on $supply"
    puts "check_spares: $supply: no groups, [dict get $cells $supply] cells"
    continue
  }
  set by_type {}
  foreach type [dict keys $masters] {
    set number 0
    dict for {name group} $spare_group {
      if {[dict get $spare_type $name] eq $type && [group_supply $group] eq $supply} {
        incr number
      }
    }
    if {$number > 0} {
      lappend by_type "$type $number"
    }
  }
  lassign [dict get $worst $supply] distance cell group
  puts [format "check_spares: %s: %d groups, spares %s; %d cells, worst %.2f um (%s to %s)" \
    $supply $count [join $by_type ", "] [dict get $cells $supply] [expr {$distance / $dbu_per_um}] $cell $group]
}

if {[llength $faults] > 0} {
  foreach text [lrange $faults 0 49] {
    puts "  $text"
  }
  puts "check_spares: FAIL, [llength $faults] faults"
  exit 1
}
puts "check_spares: PASS"
