# Holds a placed database and the flow's settings to the floorplan and scan
# targets (openroad; TXE_ODB names the database): outline and utilisation,
# macro row and orientation, keep-outs, the TX region, pin sides, routing
# layers and the twelve scan chains. Exits 1 on any miss, and when it can't
# run.
source [file join [file dirname [info script]] .. flow plan.tcl]

if {![info exists ::env(TXE_ODB)] || ![file readable $::env(TXE_ODB)]} {
  puts "check_floorplan: cannot run: set TXE_ODB to a readable database"
  exit 1
}
read_db $::env(TXE_ODB)
set block [ord::get_db_block]
set faults {}

proc miss {text} {
  global faults
  lappend faults $text
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc near {a b tolerance} {
  return [expr {abs($a - $b) <= $tolerance}]
}

# Outline: four times as wide as high, sized at 52% from the first synthesis
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
if {$aspect < 3.8 || $aspect > 4.2} {
  miss [format "core is %.1f x %.1f um, aspect %.2f (about 4)" $core_width $core_height $aspect]
}
lassign [txe_master_size $::txe_bank_master] bank_width bank_height
lassign [txe_master_size $::txe_fb_master] fb_width fb_height
set macro_area [expr {9 * $bank_width * $bank_height + 2 * $fb_width * $fb_height}]
set wanted_area [expr {($::txe_first_synthesis_cells_um2 + $macro_area) / 0.52}]
set core_area [expr {$core_width * $core_height}]
if {abs($core_area / $wanted_area - 1) > 0.01} {
  miss [format "core area %.0f um2, while 52%% of the first synthesis gives %.0f" $core_area $wanted_area]
}

# Placed utilisation, for the record, fill and decaps left out
set placed 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set placed [expr {$placed + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilisation [expr {100.0 * $placed / $core_area}]

# Bank row: nine banks flush with the north core edge in one row, ordered by
# name west to east; even banks mirrored (pins east), odd ones and bank 8
# upright (pins west); pin edges of a pair face a channel of about 14 um
set banks {}
set buffers {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] \
    $::txe_bank_master {lappend banks $inst} \
    $::txe_fb_master {lappend buffers $inst}
}
set by_name {}
foreach bank $banks {
  dict set by_name [$bank getName] $bank
}
set banks [lmap name [lsort -dictionary [dict keys $by_name]] {dict get $by_name $name}]
if {[llength $banks] != 9} {
  miss "[llength $banks] generator banks, wanted 9"
} else {
  set previous_right ""
  for {set b 0} {$b < 9} {incr b} {
    set bank [lindex $banks $b]
    set box [$bank getBBox]
    set wanted [expr {$b % 2 == 0 && $b < 8 ? "MY" : "R0"}]
    if {[$bank getOrient] ne $wanted} {
      miss "bank $b is [$bank getOrient], wanted $wanted"
    }
    if {![near [um [$box yMax]] [um [$core yMax]] 0.001]} {
      miss "bank $b top at [um [$box yMax]], not on the north core edge"
    }
    if {![string match "FIRM" [$bank getPlacementStatus]] && ![string match "LOCKED" [$bank getPlacementStatus]]} {
      miss "bank $b is not fixed"
    }
    if {$previous_right ne ""} {
      set gap [expr {[um [$box xMin]] - $previous_right}]
      set channel [expr {$b % 2 == 1 || $b == 8}]
      if {$channel && ($gap < 13.0 || $gap > 15.0)} {
        miss [format "channel west of bank %d is %.2f um (about 14)" $b $gap]
      }
      if {!$channel && ($gap < 0 || $gap > 0.1)} {
        miss [format "banks %d and %d stand %.2f um apart, wanted back to back" [expr {$b - 1}] $b $gap]
      }
    }
    set previous_right [um [$box xMax]]
  }
}

# TX region: from the west core edge, whole rows, holding both frame buffers
set region [$block findRegion TX]
if {$region eq "NULL"} {
  miss "no TX region"
} else {
  set box [lindex [$region getBoundaries] 0]
  if {![near [um [$box xMin]] [um [$core xMin]] 0.001] || ![near [um [$box yMin]] [um [$core yMin]] 0.001]} {
    miss "the TX region does not start at the south-west core corner"
  }
  set rows 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set overlap [expr {[$row_box xMax] > [$box xMin] && [$row_box xMin] < [$box xMax] && [$row_box yMax] > [$box yMin] && [$row_box yMin] < [$box yMax]}]
    if {!$overlap} {
      continue
    }
    incr rows
    if {[$row_box xMin] < [$box xMin] || [$row_box xMax] > [$box xMax] || [$row_box yMin] < [$box yMin] || [$row_box yMax] > [$box yMax]} {
      miss "row [$row getName] crosses the TX region's edge"
    }
  }
  if {$rows == 0} {
    miss "the TX region has no rows of its own"
  }
  if {[llength $buffers] != 2} {
    miss "[llength $buffers] frame buffers, wanted 2"
  }
  foreach buffer $buffers {
    set fb [$buffer getBBox]
    if {[$fb xMin] < [$box xMin] || [$fb xMax] > [$box xMax] || [$fb yMin] < [$box yMin] || [$fb yMax] > [$box yMax]} {
      miss "frame buffer [$buffer getName] lies outside the TX region"
    }
  }
  if {[llength $buffers] == 2} {
    set orients [lsort [list [[lindex $buffers 0] getOrient] [[lindex $buffers 1] getOrient]]]
    if {$orients ne {MY R0}} {
      miss "frame buffers are $orients, wanted a facing pair MY and R0"
    }
  }
}

# Keep-outs: no standard cell within the halo of a macro
set halo [ord::microns_to_dbu [expr {$::txe_macro_halo_um - 0.01}]]
set macro_boxes {}
foreach macro [concat $banks $buffers] {
  set box [$macro getBBox]
  lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach keep $macro_boxes {
    lassign $keep x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      incr intruders
      if {$intruders <= 5} {
        miss "[$inst getName] lies within a macro's keep-out"
      }
    }
  }
}

# Pin sides
proc side {bterm} {
  global block
  set die [$block getDieArea]
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} {
    return none
  }
  set box [$pin getBBox]
  if {[$box xMin] <= [$die xMin]} {return west}
  if {[$box xMax] >= [$die xMax]} {return east}
  if {[$box yMin] <= [$die yMin]} {return south}
  if {[$box yMax] >= [$die yMax]} {return north}
  return inside
}
set sides {
  pcs_* west dac_sym* south clk_dac south echo_sym* north clk_core north
  reg_* east pmc_* east rst_n east clk_reg east scan_* east
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set wanted ""
  foreach {pattern edge} $sides {
    if {[string match $pattern $name]} {
      set wanted $edge
      break
    }
  }
  set found [side $bterm]
  if {$wanted eq ""} {
    miss "port $name has no side in the plan"
  } elseif {$found ne $wanted} {
    miss "port $name is on the $found side, wanted $wanted"
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M4 M5}} {
        miss "port $name has a pin on $layer"
      }
    }
  }
}
if {[llength $banks] == 9} {
  set clock_pin [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
  set west [um [[[lindex $banks 4] getBBox] xMax]]
  set east [um [[[lindex $banks 5] getBBox] xMin]]
  set x [um [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]]
  if {$x < $west || $x > $east} {
    miss [format "clk_core enters at x = %.2f um, not over the middle channel (%.2f to %.2f)" $x $west $east]
  }
}

# Routing layers: signals to M7, M8 and M9 for the grid alone
set top [[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]]
if {$top eq "NULL" || [$top getName] ne "M7"} {
  miss "the flow routes signals up to [expr {$top eq "NULL" ? "an unset layer" : [$top getName]}], wanted M7"
}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getName] in {M8 M9}} {
      miss "signal net [$net getName] is wired on [$layer getName]"
      break
    }
  }
}
foreach layer {M8 M9} {
  set straps 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set box_layer [$box getTechLayer]
        if {$box_layer ne "NULL" && [$box_layer getName] eq $layer} {
          incr straps
        }
      }
    }
  }
  if {$straps == 0} {
    miss "no supply straps on $layer"
  }
}

# Scan chains, traced in the netlist from each scan_in port
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc buffer_like {inst} {
  return [regexp {^(BUF|HB|INV)\w*_ASAP7} [[$inst getMaster] getName]]
}

# The clock port behind a clock pin, through buffers and the clock gate
proc clock_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    if {[buffer_like $inst]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match "ICG*" [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return none
    }
  }
  return none
}

# The loads of a net, looking through buffers
proc loads_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[buffer_like $inst] && ![string match "INV*" [[$inst getMaster] getName]]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[loads_of $next]
      }
    } else {
      lappend found $iterm
    }
  }
  foreach port [$net getBTerms] {
    lappend found $port
  }
  return $found
}

set plan {
  0 clk_core tx 1 clk_core tx 2 clk_core tx 3 clk_core tx 4 clk_core tx 5 clk_core tx
  6 clk_core aon 7 clk_core aon 8 clk_core aon 9 clk_core aon 10 clk_dac aon 11 clk_reg aon
}
set stitched 0
foreach {index clock supply} $plan {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL"} {
    miss "no port scan_in\[$index\]"
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  set ending ""
  while {$length <= 5000} {
    set next ""
    foreach load [loads_of $net] {
      if {[string match "*dbBTerm*" $load]} {
        set ending "port [$load getName]"
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        set next [$load getInst]
      } elseif {[string match "u_aon/u_clamp_*" [[$load getInst] getName]] && [[$load getMTerm] getName] eq "A"} {
        set clamp_out [[[$load getInst] findITerm Y] getNet]
        foreach far [loads_of $clamp_out] {
          if {[string match "*dbBTerm*" $far]} {
            set ending "clamp to port [$far getName]"
          }
        }
      }
    }
    if {$next eq ""} {
      break
    }
    incr length
    set last $next
    set flop_clock [clock_of [$next findITerm CLK]]
    set flop_supply [expr {[string match "u_tx/*" [$next getName]] ? "tx" : "aon"}]
    if {$flop_clock ne $clock || $flop_supply ne $supply} {
      miss "chain $index holds [$next getName] ($flop_clock, $flop_supply), wanted $clock, $supply"
    }
    set net [[$next findITerm QN] getNet]
  }
  incr stitched $length
  if {$length == 0} {
    miss "chain $index is empty"
    continue
  }
  if {$length > 500} {
    miss "chain $index has $length flip-flops (at most 500)"
  }
  set wanted_end [expr {$supply eq "tx" ? "clamp to port scan_out\[$index\]" : "port scan_out\[$index\]"}]
  if {$ending ne $wanted_end} {
    miss "chain $index ends at '$ending', wanted '$wanted_end'"
  }
  if {[string match "*first_stage*" [$last getName]]} {
    miss "chain $index ends on a synchroniser's first stage, [$last getName]"
  }
  puts "check_floorplan: chain $index: $length flip-flops, $clock, $supply, ends at $ending"
}

# A spare flip-flop, whose clock pin its own group's TIELO holds, is off
# every chain
proc spare_flop {inst} {
  if {![regexp {^spare_([a-z]+[0-9]+)_dff_[0-9]+$} [$inst getName] -> group]} {
    return 0
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_of $net]
  return [expr {$driver ne "NULL" && [[$driver getInst] getName] eq "spare_${group}_tielo_0"}]
}

set flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match "SDF*" $master] && [spare_flop $inst]} {
    incr spare_flops
  } elseif {[string match "SDF*" $master]} {
    incr flops
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    miss "[$inst getName] is a $master, not a scan flip-flop"
  }
}
if {$stitched != $flops} {
  miss "the chains hold $stitched flip-flops of $flops"
}
puts "check_floorplan: $spare_flops spare flip-flops with their clock on their group's tie left out of the count"

puts [format "check_floorplan: %s: core %.2f x %.2f um, placed utilisation %.1f%%, %d flip-flops in 12 chains" \
  [file tail $::env(TXE_ODB)] $core_width $core_height $utilisation $stitched]
if {[llength $faults] > 0} {
  foreach fault [lrange $faults 0 49] {
    puts "  $fault"
  }
  puts "check_floorplan: FAIL, [llength $faults] misses"
  exit 1
}
puts "check_floorplan: PASS"
