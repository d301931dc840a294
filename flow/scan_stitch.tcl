# Scan stitching by placement into twelve chains, each inside one clock and
# one supply domain: 0-5 VDD_TX/clk_core, 6-9 VDD/clk_core, 10 VDD/clk_dac,
# 11 VDD/clk_reg. The flip-flops of a domain are cut into horizontal stripes,
# one a chain, and each chain runs west along the lower half of its stripe
# and back east along the upper half, opened at the flip-flop nearest its
# scan pins on the east edge. SDFH has only QN, so every link inverts.
source $::env(TXE_FLOW)/plan.tcl

set block [txe_block]

# Domains: {first chain, chain count, clock, supply}
set domains {
  {0 6 clk_core tx}
  {6 4 clk_core aon}
  {10 1 clk_dac aon}
  {11 1 clk_reg aon}
}

# Flip-flops by clock
foreach clock {clk_core clk_dac clk_reg} {
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set name [[sta::sta_to_db_inst $cell] getName]
    if {[info exists clock_of($name)] && $clock_of($name) ne $clock} {
      error "scan: $name is clocked by both $clock_of($name) and $clock"
    }
    set clock_of($name) $clock
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match "SDFH*" [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

foreach domain $domains {
  lassign $domain first count clock supply
  set members($first) {}
}
foreach inst $flops {
  set name [$inst getName]
  if {![info exists clock_of($name)]} {
    error "scan: $name reaches none of the clocks"
  }
  set supply [expr {[txe_is_tx $inst] ? "tx" : "aon"}]
  set placed 0
  foreach domain $domains {
    lassign $domain first count clock wanted
    if {$clock eq $clock_of($name) && $supply eq $wanted} {
      lappend members($first) $inst
      set placed 1
    }
  }
  if {!$placed} {
    error "scan: $name ($clock_of($name), $supply) fits no chain"
  }
}

proc txe_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order one stripe: west along the lower half, east along the upper half
proc txe_chain_order {insts} {
  set points {}
  foreach inst $insts {
    lappend points [list $inst {*}[txe_center $inst]]
  }
  set by_y [lsort -integer -index 2 $points]
  set half [expr {[llength $by_y] / 2}]
  set lower [lsort -integer -decreasing -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
  set upper [lsort -integer -index 1 [lrange $by_y $half end]]
  set order {}
  foreach point [concat $lower $upper] {
    lappend order [lindex $point 0]
  }
  return $order
}

# The stripe's order is a loop whose two ends meet at its east end. It is
# opened at the flip-flop nearest the chain's scan pins, so the chain starts
# and ends beside them, and the ports' nets stay short.
proc txe_open_loop_at {order x y} {
  set nearest 0
  set best -1
  for {set i 0} {$i < [llength $order]} {incr i} {
    lassign [txe_center [lindex $order $i]] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set nearest $i
    }
  }
  return [concat [lrange $order $nearest end] [lrange $order 0 [expr {$nearest - 1}]]]
}

# A synchroniser's first stage may be inside a chain, never its last link
proc txe_keep_tail_clear {order} {
  for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
    if {![string match "*first_stage*" [[lindex $order $i] getName]]} {
      set tail [lindex $order $i]
      return [concat [lreplace $order $i $i] [list $tail]]
    }
  }
  error "scan: a chain holds only synchroniser first stages"
}

proc txe_is_plain_buffer {inst} {
  return [regexp {^(BUF|HB)\w*_ASAP7} [[$inst getMaster] getName]]
}

proc txe_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc txe_new_buffer {name x y} {
  set buffer [odb::dbInst_create [txe_block] [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc txe_port_corner {name} {
  set box [[lindex [[[txe_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

# The input pin that the scan_out port's constant enters: walk back from the
# port through its buffer and, for a VDD_TX chain, the clamp's data input,
# to the pin that a tie cell drives. A port tied directly, alone or with
# others on one net, gets a net and a buffer of its own.
proc txe_tail_pin {index} {
  set block [txe_block]
  set port "scan_out\[$index\]"
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set driver [txe_driver $net]
  if {$driver ne "NULL" && [string match "TIE*" [[[$driver getInst] getMaster] getName]]} {
    $bterm disconnect
    set own [odb::dbNet_create $block "scan_out_port_$index"]
    $bterm connect $own
    set buffer [txe_new_buffer "scan_out_buffer_$index" {*}[txe_port_corner $port]]
    [$buffer findITerm Y] connect $own
    if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
    }
    return [$buffer findITerm A]
  }

  set load NULL
  while {1} {
    set driver [txe_driver $net]
    if {$driver eq "NULL"} {
      error "scan: $port has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match "TIE*" $master]} {
      return $load
    }
    if {[txe_is_plain_buffer $inst]} {
      set load [$inst findITerm A]
    } elseif {[string match "AND2*" $master] && [string match "u_aon/u_clamp_*" [$inst getName]]} {
      set load [$inst findITerm A]
    } else {
      error "scan: $port is driven by [$inst getName] ($master), not a constant"
    }
    set net [$load getNet]
  }
}

# Port buffers for scan_in, which nothing reads before stitching
proc txe_scan_input {index} {
  set port "scan_in\[$index\]"
  set port_net [[[txe_block] findBTerm $port] getNet]
  set buffer [txe_new_buffer "scan_in_buffer_$index" {*}[txe_port_corner $port]]
  set net [odb::dbNet_create [txe_block] "scan_in_buffered_$index"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  return $net
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "# Scan chains of the placed design, written by flow/scan_stitch.tcl; first link first"
foreach domain $domains {
  lassign $domain first count clock supply
  set insts [lsort -integer -index 1 [lmap inst $members($first) {list $inst [lindex [txe_center $inst] 1]}]]
  set total [llength $insts]
  for {set chain 0} {$chain < $count} {incr chain} {
    set index [expr {$first + $chain}]
    set from [expr {$total * $chain / $count}]
    set to [expr {$total * ($chain + 1) / $count - 1}]
    set order [txe_chain_order [lmap pair [lrange $insts $from $to] {lindex $pair 0}]]
    set order [txe_keep_tail_clear [txe_open_loop_at $order {*}[txe_port_corner "scan_in\[$index\]"]]]

    set tail [txe_tail_pin $index]
    set tie_net [$tail getNet]

    set previous [txe_scan_input $index]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
      }
      set previous [$output getNet]
    }
    if {$tie_net ne "NULL"} {
      $tail disconnect
      if {[llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy [[txe_driver $tie_net] getInst]
        odb::dbNet_destroy $tie_net
      }
    }
    $tail connect $previous

    puts $report "chain $index $clock $supply [llength $order]"
    foreach inst $order {
      puts $report "  [$inst getName]"
    }
    utl::report "Scan chain $index: $clock, $supply, [llength $order] flip-flops"
  }
}
close $report

# The ports that the stitching gave a switching driver without a buffer (the
# VDD_TX chains' scan outputs, behind their clamps): port buffering ran at
# global placement, when these ports were still constant
source $::env(TXE_FLOW)/port_buffers.tcl
txe_buffer_output_ports
txe_place_port_buffers
