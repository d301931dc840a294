# Skew and insertion delay of each clock at one corner, on a database with a
# built clock tree (openroad, in the flow's environment, which names the
# corners' Liberty files; TXE_ODB names the database, TXE_CORNER the corner,
# slow or fast, and TXE_SPEF a parasitics file, else they are estimated
# from placement). Exits 1 above a limit, and when it can't run.
#
# TXE_PENDING names the project's list of open items (tb/pending). A row
# own:check_clocks:CORNER:CLOCK:ITEM (ITEM insertion, skew or mean) lists a
# miss of this check at that corner: the miss is still measured and printed,
# with its figure, as a listed miss, and the verdict is OPEN (exit 0) when
# every miss is listed. A miss without a row, a row under which nothing
# fails, and a row that can't be read make the check fail.
source $::env(SCRIPTS_DIR)/util.tcl

# Clock tree targets of the design plan (Clock tree targets): insertion, skew,
# and the clock whose mean insertion this one's must match, in ps
set limits {
  clk_core {300 50 {}}
  clk_dac {300 30 clk_core}
  clk_reg {300 30 clk_core}
}
set match_limit 30
set means [dict create]

proc fail_run {message} {
  puts "check_clocks: cannot run: $message"
  exit 1
}

if {![info exists ::env(TXE_ODB)] || ![file readable $::env(TXE_ODB)]} {
  fail_run "set TXE_ODB to a readable database"
}
if {![info exists ::env(TXE_CORNER)] || $::env(TXE_CORNER) ni {slow fast}} {
  fail_run "set TXE_CORNER to slow or fast"
}
set corner $::env(TXE_CORNER)
set libraries_key "[string toupper $corner]_LIB_FILES"
if {![info exists ::env($libraries_key)] || [llength $::env($libraries_key)] == 0} {
  fail_run "$libraries_key is not set; run this in the flow's environment"
}

# One corner's Liberty files only, so every arrival below is that corner's
source_env_var_if_exists PLATFORM_TCL
foreach library $::env($libraries_key) {
  read_liberty $library
}
read_db $::env(TXE_ODB)
set block [ord::get_db_block]

# The three clocks at their pins, propagated. The pins are driven ideally,
# since the driver outside the block belongs to the parent's tree, and no
# on-chip variation derate is applied.
create_clock -name clk_core -period 1111 [get_ports clk_core]
create_clock -name clk_dac -period 1250 [get_ports clk_dac]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_propagated_clock [all_clocks]
if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6} {
  fail_run "the time unit is not ps"
}

if {[info exists ::env(TXE_SPEF)] && $::env(TXE_SPEF) ne ""} {
  if {![file readable $::env(TXE_SPEF)]} {
    fail_run "$::env(TXE_SPEF) is not readable"
  }
  read_spef $::env(TXE_SPEF)
  set parasitics [file tail $::env(TXE_SPEF)]
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Timing found once for the whole design, so that every pin has its arrival
sta::worst_slack_cmd max

proc is_clock_gate {master} {
  return [string match "ICG*" [$master getName]]
}

# The TX branch gate, by instance name; every other gate is a leaf gate
proc is_branch_gate {inst} {
  return [expr {[is_clock_gate [$inst getMaster]] && [string first "u_aon/u_tx_clock_gate." [$inst getName]] == 0}]
}

proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB|CKINV)\w*_ASAP7} [$master getName]]
}

# A cell that the tree builder hangs on a net only for its input load
proc is_dummy_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      return 0
    }
  }
  return 1
}

proc is_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$iterm isInputSignal] && [$iterm isClocked] && ([$master isBlock] || ([$master isSequential] && ![is_clock_gate $master]))}]
}

# The tree below a net: sinks with their branch and whether a leaf gate
# drives them, repeaters, leaf gates by master, dummy loads and any other
# load
proc walk {net branch depth {behind_gate 0}} {
  global sinks repeaters dummies others leaf_gates
  if {$depth > 100} {
    lappend others "[$net getName] (more than 100 levels)"
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_sink $iterm]} {
      lappend sinks [list "[$inst getName]/[[$iterm getMTerm] getName]" $branch [$master isBlock] $behind_gate]
    } elseif {![$master isBlock] && ![$master isSequential] && [is_dummy_load $inst]} {
      incr dummies
    } elseif {[is_clock_gate $master] && [[$iterm getMTerm] getName] eq "CLK" && [is_branch_gate $inst]} {
      walk [[$inst findITerm GCLK] getNet] gated [expr {$depth + 1}] $behind_gate
    } elseif {[is_clock_gate $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      dict incr leaf_gates [$master getName]
      walk [[$inst findITerm GCLK] getNet] $branch [expr {$depth + 1}] 1
    } elseif {[is_repeater $master]} {
      incr repeaters
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          walk [$output getNet] $branch [expr {$depth + 1}] $behind_gate
        }
      }
    } else {
      lappend others "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

proc span {values} {
  if {[llength $values] == 0} {
    return {0 0 0}
  }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [lindex $sorted 0] [lindex $sorted end] $mean]
}

# Listed misses at this corner: key CLOCK:ITEM to the row's reason
set listed [dict create]
if {[info exists ::env(TXE_PENDING)] && $::env(TXE_PENDING) ne ""} {
  if {![file readable $::env(TXE_PENDING)]} {
    fail_run "$::env(TXE_PENDING) is not readable"
  }
  set channel [open $::env(TXE_PENDING)]
  set rows [split [read $channel] "\n"]
  close $channel
  foreach row $rows {
    set row [string trim $row]
    if {$row eq "" || ![string match "own:check_clocks:*" $row]} {
      continue
    }
    if {![regexp {^own:check_clocks:(slow|fast):(clk_core|clk_dac|clk_reg):(insertion|skew|mean)\s+(\S.*)$} $row -> row_corner row_clock item reason]} {
      fail_run "unreadable row in $::env(TXE_PENDING): $row"
    }
    if {$row_corner eq $corner} {
      dict set listed "$row_clock:$item" [string trim $reason]
    }
  }
}

# Each fault is a key (CLOCK:ITEM, or the kind of fault) and its text
set faults {}
set reached {}
dict for {clock limit} $limits {
  lassign $limit insertion_limit skew_limit matched_to
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail_run "no clock port $clock"
  }
  set sinks {}
  set repeaters 0
  set dummies 0
  set others {}
  set leaf_gates [dict create]
  walk [$port getNet] free 0
  if {[llength $sinks] == 0} {
    fail_run "$clock reaches no register or SRAM clock pin"
  }
  if {$repeaters == 0} {
    fail_run "$clock has no clock tree in [file tail $::env(TXE_ODB)]"
  }
  foreach other [lrange $others 0 4] {
    lappend faults [list "$clock:other" "$clock drives $other, neither a tree cell nor a clock pin"]
  }
  if {[llength $others] > 5} {
    lappend faults [list "$clock:other" "$clock drives [expr {[llength $others] - 5}] more such pins"]
  }

  # Latest rising arrival at each sink, from the clock's edge at the port
  set all {}
  set by_branch [dict create free {} gated {}]
  set macro_pins {}
  set gated_pins {}
  set latest {}
  set worst_slew 0.0
  set worst_slew_pin ""
  foreach sink $sinks {
    lassign $sink name branch macro behind_gate
    dict set reached $name 1
    set pin [sta::find_pin $name]
    set insertion ""
    if {$pin ne "NULL"} {
      set insertion [get_property $pin arrival_max_rise]
    }
    if {![string is double -strict $insertion] || abs($insertion) > 1e6} {
      fail_run "no clock arrival at $name"
    }
    lappend all $insertion
    dict lappend by_branch $branch $insertion
    if {$macro} {
      lappend macro_pins $insertion
    }
    if {$behind_gate} {
      lappend gated_pins $insertion
    }
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst_slew} {
      set worst_slew $slew
      set worst_slew_pin $name
    }
    lappend latest [list $insertion $name]
  }
  lassign [span $all] earliest last mean
  set skew [expr {$last - $earliest}]
  set line [format "check_clocks: %s: %s: %d sinks, %d buffers and inverters, %d dummy loads, insertion %.1f to %.1f ps, mean %.1f (at most %d), skew %.1f ps (at most %d)" \
    $corner $clock [llength $sinks] $repeaters $dummies $earliest $last $mean $insertion_limit $skew $skew_limit]
  foreach {branch label} {gated "gated TX branch" free "always-on branch"} {
    set values [dict get $by_branch $branch]
    if {[llength $values] > 0 && [llength $values] < [llength $all]} {
      lassign [span $values] low high average
      append line [format "; %s %d sinks, %.1f to %.1f ps, skew %.1f" $label [llength $values] $low $high [expr {$high - $low}]]
    }
  }
  if {[llength $macro_pins] > 0} {
    lassign [span $macro_pins] low high average
    append line [format "; SRAM clock pins %d, %.1f to %.1f ps" [llength $macro_pins] $low $high]
  }
  if {[llength $gated_pins] > 0} {
    lassign [span $gated_pins] low high average
    set gate_count [tcl::mathop::+ {*}[dict values $leaf_gates]]
    append line [format "; %d leaf gates (%s), %d sinks behind them, %.1f to %.1f ps" $gate_count \
      [join [lmap {master count} $leaf_gates {expr {"$count $master"}}] ", "] [llength $gated_pins] $low $high]
  }
  append line [format "; worst clock pin slew %.1f ps at %s" $worst_slew $worst_slew_pin]
  set verdict PASS
  dict set means $clock $mean
  if {$matched_to ne ""} {
    set offset [expr {$mean - [dict get $means $matched_to]}]
    append line [format "; mean %+.1f ps from %s's (at most %d)" $offset $matched_to $match_limit]
    if {abs($offset) > $match_limit} {
      set verdict FAIL
      lappend faults [list "$clock:mean" [format "%s: mean insertion %.1f ps, %+.1f ps from %s's, beyond %d ps" $clock $mean $offset $matched_to $match_limit]]
    }
  }
  if {$last > $insertion_limit} {
    set verdict FAIL
    lassign [lindex [lsort -real -index 0 -decreasing $latest] 0] time name
    lappend faults [list "$clock:insertion" [format "%s: insertion %.1f ps at %s, above %d ps" $clock $time $name $insertion_limit]]
  }
  if {$skew > $skew_limit} {
    set verdict FAIL
    set ordered [lsort -real -index 0 $latest]
    lappend faults [list "$clock:skew" [format "%s: skew %.1f ps between %s (%.1f ps) and %s (%.1f ps), above %d ps" $clock $skew \
      [lindex $ordered 0 1] [lindex $ordered 0 0] [lindex $ordered end 1] [lindex $ordered end 0] $skew_limit]]
  }
  puts "$line: $verdict"
}

# A spare flip-flop's clock pin on its own group's tie is not a sink
proc spare_on_tie {iterm} {
  if {![regexp {^spare_([a-z]+[0-9]+)_dff_[0-9]+$} [[$iterm getInst] getName] -> group]} {
    return 0
  }
  set net [$iterm getNet]
  return [expr {$net ne "NULL" && [$net getName] eq "spare_${group}_tielo"}]
}

# Every register and SRAM clock pin hangs on one of the clocks
set stray 0
set spares_tied 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[is_sink $iterm] && [spare_on_tie $iterm]} {
      incr spares_tied
    } elseif {[is_sink $iterm] && ![dict exists $reached "[$inst getName]/[[$iterm getMTerm] getName]"]} {
      incr stray
      if {$stray <= 5} {
        lappend faults [list stray "[$inst getName]/[[$iterm getMTerm] getName] is on no clock's tree"]
      }
    }
  }
}
puts "check_clocks: $spares_tied spare flip-flops with their clock on their group's tie left out"
if {$stray > 5} {
  lappend faults [list stray "[expr {$stray - 5}] more clock pins on no clock's tree"]
}

puts "check_clocks: $corner: [file tail $::env(TXE_ODB)], $parasitics"
set unlisted 0
set missed [dict create]
foreach fault $faults {
  lassign $fault key text
  if {[dict exists $listed $key]} {
    dict set missed $key 1
    puts "  listed miss: $corner: $text (open item: [dict get $listed $key])"
  } else {
    incr unlisted
    puts "  $text"
  }
}
dict for {key reason} $listed {
  if {![dict exists $missed $key]} {
    incr unlisted
    puts "  own:check_clocks:$corner:$key is listed as open, but nothing fails under it: remove the row"
  }
}
if {$unlisted > 0} {
  puts "check_clocks: $corner: FAIL"
  exit 1
}
if {[dict size $missed] > 0} {
  puts "check_clocks: $corner: OPEN, [dict size $missed] listed misses"
  exit 0
}
puts "check_clocks: $corner: PASS"
