# ECO 2 edit: the CRC error wired from release 1.3's spares, metal and vias only
set steps {}
set counts {}
set run_start [clock milliseconds]

proc step {name body} {
  set start [clock milliseconds]
  uplevel 1 $body
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  lappend ::steps [list $name $seconds]
  utl::report [format "eco2: %s %.1f s" $name $seconds]
}

proc count {name value} {
  lappend ::counts [list $name $value]
  utl::report "eco2: $name $value"
}

step read {
  read_db $::env(TXE_ECO2_IN)
}

set block [ord::get_db_block]
source $::env(TXE_ECO2_NETS)

proc eco2_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco2: no instance $name"
  }
  return $inst
}

proc eco2_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco2: no net $name"
  }
  return $net
}

# Every instance and the terminals of every signal net before the edits
step snapshot {
  array set before {}
  foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  array set terminals {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      set terminals([$net getName]) [lsort -integer [concat \
        [lmap iterm [$net getITerms] {$iterm getId}] [lmap bterm [$net getBTerms] {expr {-1 - [$bterm getId]}}]]]
    }
  }
}

# Spares of the change, by group
set used {
  spare_aon9_dff_0 spare_aon9_ao22_0 spare_aon9_nor2_0 spare_aon9_nor2_1
  spare_aon9_nand2_0 spare_aon9_nor2_2 spare_aon9_ao22_1 spare_aon9_buf_0
  spare_aon7_buf_0 spare_aon7_buf_1
  spare_aon5_buf_0 spare_aon5_buf_1
  spare_aon3_buf_0 spare_aon3_buf_1
  spare_aon1_buf_0 spare_aon1_and2_0
  spare_tx1_xnor2_0
}
set groups {}
foreach name $used {
  set group [lindex [split $name _] 1]
  if {$group ni $groups} {
    lappend groups $group
  }
}
set tie_nets [lmap group $groups {eco2_net spare_${group}_tielo}]
lappend tie_nets [eco2_net spare_aon9_tiehi]

# The database refuses to edit a dont_touch cell or net
step release {
  foreach name $used {
    [eco2_inst $name] setDoNotTouch 0
  }
  foreach net $tie_nets {
    $net setDoNotTouch 0
  }
}

step cut {
  set cut 0
  foreach name $used {
    set tielo [eco2_net spare_[lindex [split $name _] 1]_tielo]
    foreach iterm [[eco2_inst $name] getITerms] {
      if {[$iterm getNet] eq $tielo} {
        $iterm disconnect
        incr cut
      }
    }
  }
}
count "spare inputs cut from their ties" $cut

# New nets of the change
set new_nets {
  crc_error_n crc_error_next crc_error_write crc_error_held
  crc_error_select_n crc_error_read status_read_3_next
  crc_error_n_0 crc_error_n_1 crc_error_n_2 crc_error_n_3 crc_error_n_4 crc_sent_0
  crc_inserted_clamped crc_inserted_1 crc_inserted_2 crc_inserted_3
}
foreach name $new_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "eco2: net $name exists already"
  }
  odb::dbNet_create $block $name
}

proc wire {inst pin net} {
  set iterm [[eco2_inst $inst] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco2: $inst has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [eco2_net $net]
}

step connect {
  # armed bit: reset and (CTRL write with bit 3, or armed and not inserted)
  wire spare_aon9_nor2_0 A $eco2_net(strobe_n)
  wire spare_aon9_nor2_0 B $eco2_net(data3_n)
  wire spare_aon9_nor2_0 Y crc_error_write
  wire spare_aon9_dff_0 QN crc_error_n
  wire spare_aon9_nor2_1 A crc_error_n
  wire spare_aon9_nor2_1 Y crc_error_held
  wire spare_aon9_ao22_0 A1 $eco2_net(reset)
  wire spare_aon9_ao22_0 A2 crc_error_write
  wire spare_aon9_ao22_0 B1 $eco2_net(reset)
  wire spare_aon9_ao22_0 B2 crc_error_held
  wire spare_aon9_ao22_0 Y crc_error_next
  wire spare_aon9_dff_0 D crc_error_next

  # CTRL bit 3 into the first read stage
  wire spare_aon9_nand2_0 A $eco2_net(upper_zero)
  wire spare_aon9_nand2_0 B $eco2_net(lower_one)
  wire spare_aon9_nand2_0 Y crc_error_select_n
  wire spare_aon9_nor2_2 A crc_error_select_n
  wire spare_aon9_nor2_2 B crc_error_n
  wire spare_aon9_nor2_2 Y crc_error_read
  wire spare_aon9_ao22_1 A1 $eco2_net(reset)
  wire spare_aon9_ao22_1 A2 crc_error_read
  wire spare_aon9_ao22_1 B1 $eco2_net(read_next)
  wire spare_aon9_ao22_1 B2 spare_aon9_tiehi
  wire spare_aon9_ao22_1 Y status_read_3_next
  wire $eco2_net(read_flop) D status_read_3_next

  # armed bit west to the framer; a buffer beside the flip-flop drives the
  # first long segment, since the flip-flop is an x1 cell
  wire spare_aon9_buf_0 A crc_error_n
  wire spare_aon9_buf_0 Y crc_error_n_0
  wire spare_aon7_buf_0 A crc_error_n_0
  wire spare_aon7_buf_0 Y crc_error_n_1
  wire spare_aon5_buf_0 A crc_error_n_1
  wire spare_aon5_buf_0 Y crc_error_n_2
  wire spare_aon3_buf_0 A crc_error_n_2
  wire spare_aon3_buf_0 Y crc_error_n_3
  wire spare_aon1_buf_0 A crc_error_n_3
  wire spare_aon1_buf_0 Y crc_error_n_4

  # frame bit 3,258: the CRC and AUX term XOR the armed bit
  wire spare_tx1_xnor2_0 A $eco2_net(tail_term)
  wire spare_tx1_xnor2_0 B crc_error_n_4
  wire spare_tx1_xnor2_0 Y crc_sent_0
  wire $eco2_net(tail_select) $eco2_net(tail_select_pin) crc_sent_0

  # insertion report, clamped, east to the armed bit
  wire spare_aon1_and2_0 A $eco2_net(inserted)
  wire spare_aon1_and2_0 B $eco2_net(clamp_enable)
  wire spare_aon1_and2_0 Y crc_inserted_clamped
  wire spare_aon3_buf_1 A crc_inserted_clamped
  wire spare_aon3_buf_1 Y crc_inserted_1
  wire spare_aon5_buf_1 A crc_inserted_1
  wire spare_aon5_buf_1 Y crc_inserted_2
  wire spare_aon7_buf_1 A crc_inserted_2
  wire spare_aon7_buf_1 Y crc_inserted_3
  wire spare_aon9_nor2_1 B crc_inserted_3
}

# The clock root of a net, through buffers and inverters: a port, or the
# clock gate of the TX branch
proc eco2_clock_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
      return [$master getName]
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    set net $input
  }
  return ""
}

proc eco2_distance {a b} {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  return [expr {abs([$box_a xMin] - [$box_b xMin]) + abs([$box_a yMin] - [$box_b yMin])}]
}

# Clock: the leaf of the nearest always-on clk_core flip-flop, and its scan enable
set flop [eco2_inst spare_aon9_dff_0]
step clock {
  set nearest ""
  set nearest_distance 0
  array unset roots
  foreach inst [$block getInsts] {
    if {![string match "SDFH*" [[$inst getMaster] getName]] || [string match "spare_*" [$inst getName]]} {
      continue
    }
    if {[[[$inst findITerm VDD] getNet] getName] ne "VDD"} {
      continue
    }
    set leaf [[$inst findITerm CLK] getNet]
    if {![info exists roots($leaf)]} {
      set roots($leaf) [eco2_clock_root $leaf]
    }
    if {$roots($leaf) ne "clk_core"} {
      continue
    }
    set distance [eco2_distance $inst $flop]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  set leaf [[$nearest findITerm CLK] getNet]
  set scan_enable [[$nearest findITerm SE] getNet]
  [$flop findITerm CLK] disconnect
  [$flop findITerm CLK] connect $leaf
  [$flop findITerm SE] disconnect
  [$flop findITerm SE] connect $scan_enable
}
count "clock leaf" "[$leaf getName] ([$leaf getITermCount] pins, from [$nearest getName])"
count "scan enable" [$scan_enable getName]

# Scan: between the two links of the nearest flip-flop's chain where the
# detour is shortest, never after the last, as in ECO 1
proc eco2_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco2_gap {a b} {
  lassign [eco2_center $a] ax ay
  lassign [eco2_center $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

step scan {
  set file [open $::env(TXE_ECO2_CHAINS_IN)]
  set text [read $file]
  close $file
  set chain -1
  foreach line [split $text "\n"] {
    if {[regexp {^chain (\d+) (\S+) (\S+) (\d+)} $line -> chain clock supply length]} {
      set header($chain) [list $clock $supply]
      set links($chain) {}
    } elseif {$chain >= 0 && [string trim $line] ne ""} {
      lappend links($chain) [string trim $line]
      set chain_of([string trim $line]) $chain
    }
  }
  set chain $chain_of([$nearest getName])
  if {$header($chain) ne {clk_core aon}} {
    error "eco2: chain $chain is not an always-on clk_core chain"
  }
  set members [lmap name $links($chain) {eco2_inst $name}]
  set best -1
  set best_cost 0
  for {set i 0} {$i < [llength $members] - 1} {incr i} {
    set from [lindex $members $i]
    set to [lindex $members [expr {$i + 1}]]
    set cost [expr {[eco2_gap $from $flop] + [eco2_gap $flop $to] - [eco2_gap $from $to]}]
    if {$best < 0 || $cost < $best_cost} {
      set best $i
      set best_cost $cost
    }
  }
  set next [lindex $members [expr {$best + 1}]]
  set link_net [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$flop findITerm SI] disconnect
  [$flop findITerm SI] connect $link_net
  [$next findITerm SI] connect [[$flop findITerm QN] getNet]
  set links($chain) [concat [lrange $links($chain) 0 $best] [list [$flop getName]] \
    [lrange $links($chain) [expr {$best + 1}] end]]
  set out [open $::env(TXE_ECO2_CHAINS_OUT) w]
  puts $out "# Scan chains after ECO 2, written by eco/eco2_edit.tcl; first link first"
  foreach index [lsort -integer [array names links]] {
    puts $out "chain $index [join $header($index)] [llength $links($index)]"
    foreach name $links($index) {
      puts $out "  $name"
    }
  }
  close $out
}
count "scan link" "chain $chain, after [lindex $links($chain) $best], before [$next getName], detour [format %.1f [expr {$best_cost / 1000.0}]] um"

step hold_dont_touch {
  foreach name $used {
    [eco2_inst $name] setDoNotTouch 1
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
}

# Nothing but connections may change
step verify {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)]} {
      error "eco2: instance $name is new"
    }
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {$now ne $before($name)} {
      error "eco2: instance $name changed from $before($name) to $now"
    }
  }
  if {[llength [$block getInsts]] != [array size before]} {
    error "eco2: [expr {[array size before] - [llength [$block getInsts]]}] instances removed"
  }
  foreach name $used {
    foreach iterm [[eco2_inst $name] getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        error "eco2: $name/[[$iterm getMTerm] getName] is unconnected"
      }
      if {[string match "spare_*_tielo" [[$iterm getNet] getName]]} {
        error "eco2: $name/[[$iterm getMTerm] getName] is still tied"
      }
    }
  }
}

# Nets with new or lost terminals lose their wires; the router stage routes
# them and holds every other net where it is
set changed {}
step unroute {
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set now [lsort -integer [concat [lmap iterm [$net getITerms] {$iterm getId}] \
      [lmap bterm [$net getBTerms] {expr {-1 - [$bterm getId]}}]]]
    if {![info exists terminals([$net getName])] || $now ne $terminals([$net getName])} {
      lappend changed $net
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
count "spares used" [llength $used]
count "nets changed" [llength $changed]
count "nets new" [llength $new_nets]

step write {
  write_db $::env(TXE_ECO2_OUT)
  write_def $::env(TXE_ECO2_OUT_DEF)
  set out [open $::env(TXE_ECO2_CHANGED) w]
  foreach net [lsort [lmap net $changed {$net getName}]] {
    puts $out $net
  }
  close $out
}

set out [open $::env(TXE_ECO2_REPORT) w]
puts $out "# ECO 2 edit, written by eco/eco2_edit.tcl"
puts $out "input  $::env(TXE_ECO2_IN)"
foreach entry $counts {
  puts $out [format "%-34s %s" {*}$entry]
}
puts $out ""
puts $out [format "%-34s %10s" step seconds]
foreach entry $steps {
  puts $out [format "%-34s %10.1f" {*}$entry]
}
puts $out [format "%-34s %10.1f" total [expr {([clock milliseconds] - $run_start) / 1000.0}]]
puts $out ""
puts $out "# spares used"
foreach name $used {
  set inst [eco2_inst $name]
  puts $out "used $name [[$inst getMaster] getName] [[[$inst findITerm VDD] getNet] getName]"
}
puts $out ""
puts $out "# nets changed"
foreach net [lsort [lmap net $changed {$net getName}]] {
  puts $out "changed $net"
}
close $out
