# Domain check of a placed or final database (openroad; TXE_ODB names it).
# The TX region holds the switched domain: every u_tx cell lies in it, and
# every other cell in it serves u_tx alone. A net driven from inside the
# region is read only inside it or at a clamp's data input, never by
# always-on logic or a port. Supply pins follow the region: VDD_TX inside,
# VDD outside, VSS everywhere. Exits 1 on any fault, and when it can't run.

proc fail_run {message} {
  puts "check_domains: cannot run: $message"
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

proc inside {inst} {
  global box
  set bounds [$inst getBBox]
  set x [expr {([$bounds xMin] + [$bounds xMax]) / 2}]
  set y [expr {([$bounds yMin] + [$bounds yMax]) / 2}]
  return [expr {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]}]
}

proc physical_only {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ([regexp {^(CORE_WELLTAP|CORE_SPACER|CORE_ANTENNACELL|ENDCAP)} [$master getType]] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]])}]
}

proc buffer_like {inst} {
  return [regexp {^(BUF|HB|INV)\w*_ASAP7} [[$inst getMaster] getName]]
}

# A spare in the region belongs to the switched domain, as u_tx logic does
proc switched {inst} {
  set name [$inst getName]
  return [expr {[string match "u_tx/*" $name] || ([string match "spare_*" $name] && [inside $inst])}]
}

# Clamps outside txe_clamp, such as a spare AND2 that a metal-only change
# made a clamp, are named in TXE_DOMAIN_CLAMPS
set extra_clamps {}
if {[info exists ::env(TXE_DOMAIN_CLAMPS)]} {
  foreach name $::env(TXE_DOMAIN_CLAMPS) {
    set clamp [$block findInst $name]
    if {$clamp eq "NULL"} {
      fail_run "the clamp $name is not in the database"
    }
    if {![string match "AND2*" [[$clamp getMaster] getName]] || [inside $clamp]} {
      fail_run "$name is not an always-on AND2"
    }
    lappend extra_clamps $name
  }
}

proc clamp_input {iterm} {
  global extra_clamps
  set inst [$iterm getInst]
  set named [expr {[string match "u_aon/u_clamp_*" [$inst getName]] || [$inst getName] in $extra_clamps}]
  return [expr {$named && [string match "AND2*" [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"}]
}

# Whether everything the cell drives, through buffers and inverters of any
# name, is u_tx logic or a clamp's data input
proc serves_tx {inst seen_name} {
  upvar $seen_name seen
  if {[info exists seen([$inst getName])]} {
    return 1
  }
  set seen([$inst getName]) 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set other [$load getInst]
      if {[buffer_like $other]} {
        if {![serves_tx $other seen]} {
          return 0
        }
      } elseif {![switched $other] && ![clamp_input $load]} {
        return 0
      }
    }
  }
  return 1
}

set faults {}
set counted 0
set in_region 0
set unconnected 0
set vdd [$block findNet VDD]
set vdd_tx [$block findNet VDD_TX]
set vss [$block findNet VSS]
if {$vdd eq "NULL" || $vdd_tx eq "NULL" || $vss eq "NULL"} {
  fail_run "the supply nets VDD, VDD_TX and VSS are not all in the database"
}

foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend faults "[$inst getName]: not placed"
    continue
  }
  set name [$inst getName]
  set here [inside $inst]
  incr counted

  # Supplies by location. Fill and decaps placed after routing take their
  # rails by abutment, and their supply pins are connected only in the
  # final stage; unconnected, they are counted, not faults.
  set power [$inst findITerm VDD]
  set ground [$inst findITerm VSS]
  set wanted [expr {$here ? $vdd_tx : $vdd}]
  foreach supply [list $power $ground] {
    if {$supply ne "NULL" && [$supply getNet] eq "NULL"} {
      if {[physical_only $inst]} {
        incr unconnected
      } else {
        lappend faults "$name: [[$supply getMTerm] getName] pin unconnected"
      }
    }
  }
  if {$power ne "NULL" && [$power getNet] ne "NULL" && [$power getNet] ne $wanted} {
    lappend faults "$name: VDD pin on [[$power getNet] getName], wanted [$wanted getName]"
  }
  if {$ground ne "NULL" && [$ground getNet] ne "NULL" && [$ground getNet] ne $vss} {
    lappend faults "$name: VSS pin not on VSS"
  }
  if {[physical_only $inst]} {
    continue
  }

  # Membership
  if {[switched $inst] && !$here} {
    lappend faults "$name: u_tx cell outside the TX region"
  }
  if {!$here} {
    continue
  }
  incr in_region
  array unset seen
  if {![switched $inst] && ![serves_tx $inst seen]} {
    lappend faults "$name: in the TX region, but it serves always-on logic"
  }

  # What the region drives
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    foreach port [$net getBTerms] {
      lappend faults "$name: drives the port [$port getName] unclamped"
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [clamp_input $load]} {
        continue
      }
      if {![inside [$load getInst]]} {
        lappend faults "$name: drives [[$load getInst] getName]/[[$load getMTerm] getName] outside the region"
      }
    }
  }
}

puts "check_domains: [file tail $::env(TXE_ODB)]: $counted cells, $in_region of them logic in the TX region, $unconnected fill supply pins not yet connected"
if {[llength $faults] > 0} {
  foreach fault [lrange $faults 0 49] {
    puts "  $fault"
  }
  puts "check_domains: FAIL, [llength $faults] faults"
  exit 1
}
puts "check_domains: PASS"
