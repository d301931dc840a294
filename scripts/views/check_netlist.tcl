# Netlist view against its database: ports, cells and the rail of every
# supply pin. Exits 1 on any difference, and when it can't run.
source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] verilog.tcl]

set step check_netlist
set file [views_path txe.v]
if {![file readable $file]} {
  views_fail $step "no netlist $file"
}
views_read_db $step
set block [ord::get_db_block]
if {[catch {views_read_verilog $file} netlist]} {
  views_fail $step $netlist
}

set faults {}
proc fault {text} {
  global faults
  if {[llength $faults] < 20} {
    puts "$::step: $text"
  }
  lappend faults $text
}

# Module and ports
if {[dict get $netlist module] ne [$block getName]} {
  fault "module [dict get $netlist module], database [$block getName]"
}
set ports [dict get $netlist ports]
set directions {INPUT input OUTPUT output INOUT inout}
set supplies 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $ports $name]} {
    fault "port $name missing"
    continue
  }
  set wanted [dict get $directions [$bterm getIoType]]
  if {[dict get $ports $name] ne $wanted} {
    fault "port $name is [dict get $ports $name], database $wanted"
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    incr supplies
  }
  dict unset ports $name
}
foreach name [dict keys $ports] {
  fault "port $name is not in the database"
}

# Cells and supply pins
set instances [dict get $netlist instances]
set kept 0
set left_out 0
set rails {}
# The database escapes brackets inside a flat name; the netlist does not
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [$inst getMaster]
  set signals 0
  foreach pin [$master getMTerms] {
    if {[$pin getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    incr left_out
    if {[dict exists $instances $name]} {
      fault "$name ([$master getName]) has no signal pin but is in the netlist"
      dict unset instances $name
    }
    continue
  }
  if {![dict exists $instances $name]} {
    fault "cell $name ([$master getName]) missing"
    continue
  }
  lassign [dict get $instances $name] netlist_master pins
  if {$netlist_master ne [$master getName]} {
    fault "cell $name is $netlist_master, database [$master getName]"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set rail [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {$rail eq ""} {
      fault "$name/$pin has no supply in the database"
    } elseif {![dict exists $pins $pin]} {
      fault "$name/$pin missing, database $rail"
    } elseif {[dict get $pins $pin] ne $rail} {
      fault "$name/$pin on [dict get $pins $pin], database $rail"
    } else {
      dict incr rails $rail
    }
  }
  incr kept
  dict unset instances $name
}
foreach name [dict keys $instances] {
  fault "cell $name is not in the database"
}
if {$kept == 0} {
  fault "no cell"
}
if {$supplies == 0} {
  fault "no supply port"
}

puts "$step: [dict size [dict get $netlist ports]] ports ($supplies supplies), $kept cells, $left_out without signal pins left out"
puts "$step: supply pins by rail: $rails"
if {[llength $faults] > 0} {
  puts "$step: FAIL ([llength $faults] differences)"
  exit 1
}
puts "$step: PASS"
