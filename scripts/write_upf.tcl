# Power intent of the flat netlist, every cell's domain by instance name

foreach name {TXE_ODB TXE_UPF_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "write_upf: $name is not set"
  }
}
read_db $::env(TXE_ODB)
set block [ord::get_db_block]

# Spelling of the netlist view (write_verilog): a name with anything but
# letters, digits and underscores is escaped, and the database's backslashes
# before brackets are dropped
proc netlist_name {inst} {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {[{}\s]} $name]} {
    error "write_upf: [$inst getName] cannot be written inside braces"
  }
  if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} {
    return $name
  }
  return "\\$name "
}

proc power_net {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER"} {
      set net [$iterm getNet]
      lappend nets [expr {$net eq "NULL" ? "(open)" : [$net getName]}]
    }
  }
  set nets [lsort -unique $nets]
  if {[llength $nets] != 1 || $nets ni {VDD VDD_TX}} {
    error "write_upf: [$inst getName] has its power pins on '[join $nets ,]'"
  }
  return $nets
}

# Cells by rail. Taps, fill and decaps have no signal pin, and the netlist
# view leaves them out, so they are not listed either: a parent's tools
# would find no such instance.
set switched {}
set always_on 0
set left_out 0
foreach inst [$block getInsts] {
  set signals 0
  foreach pin [[$inst getMaster] getMTerms] {
    if {[$pin getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    incr left_out
    continue
  }
  set rail([$inst getName]) [power_net $inst]
  if {$rail([$inst getName]) eq "VDD_TX"} {
    lappend switched [netlist_name $inst]
  } else {
    incr always_on
  }
}

# Clamps: the always-on cells that read a net driven from VDD_TX, with the
# input that reads it
set clamps {}
foreach inst [$block getInsts] {
  if {![info exists rail([$inst getName])] || $rail([$inst getName]) ne "VDD_TX"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set reader [$load getInst]
      if {[$load isInputSignal] && $rail([$reader getName]) eq "VDD"} {
        dict lappend clamps [$reader getName] [[$load getMTerm] getName]
      }
    }
  }
}

# Isolation control of each clamp: its other input, back through buffers
# and inverters, reaches the port pmc_iso or the last stage of the
# synchroniser u_aon/u_iso_sync
set iso_port pmc_iso
set iso_sync u_aon/u_iso_sync*

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc buffer_like {inst} {
  return [regexp {^(BUF|HB|INV)\w*_ASAP7} [[$inst getMaster] getName]]
}

proc flip_flop {inst} {
  return [regexp {^(DFF|SDF)\w*_ASAP7} [[$inst getMaster] getName]]
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "write_upf: [$inst getName] has no input"
}

# The net that drives an input through buffers and inverters, and their
# count of inversions, stopping at a port or at any other cell
proc source_of {iterm} {
  set inversions 0
  for {set cells 0} {$cells < 64} {incr cells} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list "" $inversions]
    }
    set driver [driver_of $net]
    if {[llength [$net getBTerms]] > 0 || $driver eq "" || ![buffer_like [$driver getInst]]} {
      return [list $net $inversions]
    }
    incr inversions [string match "INV*" [[[$driver getInst] getMaster] getName]]
    set iterm [input_of [$driver getInst]]
  }
  return [list "" $inversions]
}

set port [$block findBTerm $iso_port]
set port_net [expr {$port eq "NULL" ? "" : [$port getNet]}]
set controls {}
set settings {}
set masters {}
set control_cell {}
dict for {clamp_name data_pins} $clamps {
  set clamp [$block findInst $clamp_name]
  set enables {}
  foreach iterm [$clamp getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni $data_pins} {
      lappend enables $iterm
    }
  }
  if {[llength $enables] != 1} {
    error "write_upf: clamp $clamp_name has [llength $enables] inputs besides its data input [join $data_pins ,]"
  }
  lassign [source_of [lindex $enables 0]] net inversions
  set driver [expr {$net eq "" ? "" : [driver_of $net]}]
  if {$net ne "" && $net eq $port_net} {
    set control $iso_port
  } elseif {$driver ne "" && [flip_flop [$driver getInst]] && [string match $iso_sync [[$driver getInst] getName]]} {
    # The last stage takes its data from another stage, not from the port
    set stage [$driver getInst]
    set previous [driver_of [lindex [source_of [$stage findITerm D]] 0]]
    if {$previous eq "" || ![string match $iso_sync [[$previous getInst] getName]]} {
      error "write_upf: clamp $clamp_name is driven by [$stage getName], the first stage of the synchroniser"
    }
    set control [$net getName]
    dict set control_cell $control [$stage getName]
  } else {
    set what [expr {$net eq "" ? "an open net" : $driver eq "" ? "the net [$net getName]" : "[[$driver getInst] getName]"}]
    error "write_upf: clamp $clamp_name is driven by $what, neither $iso_port nor the last stage of $iso_sync"
  }

  # An AND clamp holds 0 and is set while its enable is 0, an OR clamp the opposite
  set master [[$clamp getMaster] getName]
  if {[regexp {^AND\d} $master]} {
    set value 0
  } elseif {[regexp {^OR\d} $master]} {
    set value 1
  } else {
    error "write_upf: clamp $clamp_name is a $master, neither AND nor OR"
  }
  # The control is active high when at 1 it brings the enable to that value
  set sense [expr {(1 ^ ($inversions % 2)) == $value ? "high" : "low"}]
  if {[dict exists $settings $control] && [dict get $settings $control] ne "$value $sense"} {
    error "write_upf: the clamps on $control do not agree on clamp value and sense"
  }
  dict set settings $control "$value $sense"
  dict lappend masters $control $master
  foreach pin $data_pins {
    dict lappend controls $control "{[netlist_name $clamp]} $pin"
  }
}
if {[dict size $controls] == 0} {
  error "write_upf: no cell on VDD reads a net of VDD_TX"
}

# The file appears whole or not at all
set upf_file $::env(TXE_UPF_OUT)
set out [open $upf_file.partial w]
puts $out "# Generated by scripts/write_upf.tcl from [file tail $::env(TXE_ODB)]; edit the script, not this file"
puts $out "upf_version 2.1"
puts $out "set_design_top [$block getName]"

puts $out {
# supplies
create_supply_port VDD
create_supply_port VDD_TX
create_supply_port VSS

create_supply_net VDD
create_supply_net VDD_TX
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VDD_TX -ports VDD_TX
connect_supply_net VSS -ports VSS

create_supply_set SS_AON -function {power VDD} -function {ground VSS}
create_supply_set SS_TX -function {power VDD_TX} -function {ground VSS}

# domains: every cell on VDD_TX by its name in the flat netlist, the rest always on
create_power_domain PD_AON -include_scope -supply {primary SS_AON}}
puts $out "create_power_domain PD_TX -supply {primary SS_TX} -elements \{"
foreach name [lsort -dictionary $switched] {
  puts $out "  {$name}"
}
puts $out "\}"

puts $out {
# VDD_TX is switched outside the chip, so the block has no power switch
add_power_state SS_AON -state ON {-supply_expr {power == {FULL_ON 0.7} && ground == {FULL_ON 0.0}}}}
puts $out "add_power_state SS_TX -state ON {-supply_expr {power == {FULL_ON 0.7} && ground == {FULL_ON 0.0}}} \\"
puts $out "  -state OFF {-supply_expr {power == OFF && ground == {FULL_ON 0.0}}}"

# One strategy for each isolation control, each clamp named with the input
# that it isolates
set count 0
set synchronised [lsearch -all -inline -not -exact [dict keys $controls] $iso_port]
if {[llength $synchronised] > 1} {
  error "write_upf: the clamps take [llength $synchronised] synchronised isolation controls ([join $synchronised {, }])"
}
foreach control [concat [lsearch -all -inline -exact [dict keys $controls] $iso_port] $synchronised] {
  lassign [dict get $settings $control] value sense
  if {$control eq $iso_port} {
    set strategy iso_tx_port
    set cells clamps_port
    set signal $iso_port
    puts $out "\n# clamps on $iso_port"
  } else {
    set strategy iso_tx_core
    set cells clamps_core
    set signal [netlist_name [$block findNet $control]]
    if {$signal ne $control} {
      set signal "{$signal}"
    }
    puts $out "\n# clamps on $control, the output of [dict get $control_cell $control]"
  }
  puts $out "set_isolation $strategy -domain PD_TX -applies_to outputs \\"
  puts $out "  -isolation_supply SS_AON -clamp_value $value \\"
  puts $out "  -isolation_signal {$signal} -isolation_sense $sense -location parent \\"
  puts $out "  -instance \{"
  foreach pair [lsort -dictionary [dict get $controls $control]] {
    puts $out "  {$pair}"
  }
  puts $out "\}"
  puts $out "use_interface_cell $cells -strategy $strategy -domain PD_TX \\"
  puts $out "  -lib_cells {[lsort -unique [dict get $masters $control]]}"
  incr count [llength [dict get $controls $control]]
}

puts $out "\n# Both rails are 0.7 V, so no level shifters"
puts $out "set_level_shifter no_shift_tx -domain PD_TX -no_shift"
close $out
file rename -force $upf_file.partial $upf_file

dict for {control pins} $controls {
  puts "write_upf: [llength $pins] clamp inputs on $control ([lsort -unique [dict get $masters $control]], sense [lindex [dict get $settings $control] 1])"
}
puts "write_upf: PD_TX [llength $switched] cells on VDD_TX, PD_AON $always_on cells on VDD, $count clamp inputs; $left_out cells without a signal pin not listed"
puts "write_upf: wrote $upf_file"
