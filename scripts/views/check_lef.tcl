# Abstract view against the netlist's ports and the database's die and pins.
# Exits 1 on any difference, and when it can't run.
source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] verilog.tcl]

set step check_lef
set lef [views_path txe.lef]
set verilog [views_path txe.v]
foreach file [list $lef $verilog] {
  if {![file readable $file]} {
    views_fail $step "no view $file"
  }
}
views_read_db $step
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
if {[catch {views_read_verilog $verilog} netlist]} {
  views_fail $step $netlist
}
read_lef -library $lef
set master [[ord::get_db] findMaster [$block getName]]
if {$master eq "NULL"} {
  views_fail $step "$lef holds no macro [$block getName]"
}

set faults {}
proc fault {text} {
  global faults
  if {[llength $faults] < 20} {
    puts "$::step: $text"
  }
  lappend faults $text
}

proc microns {value} {
  return [format %.3f [expr {double($value) / $::units}]]
}

proc box_text {layer box} {
  return "[$layer getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}

# Outline
set die [$block getDieArea]
set size "[microns [$master getWidth]] x [microns [$master getHeight]]"
set die_size "[microns [$die dx]] x [microns [$die dy]]"
if {$size ne $die_size} {
  fault "size $size, die $die_size"
}
if {[$die xMin] != 0 || [$die yMin] != 0} {
  fault "the die does not start at the origin"
}

# Pins against the netlist's ports
set ports [dict get $netlist ports]
set pins {}
foreach mterm [$master getMTerms] {
  dict set pins [$mterm getName] $mterm
}
foreach name [dict keys $ports] {
  if {![dict exists $pins $name]} {
    fault "port $name of the netlist has no pin"
  }
}
foreach name [dict keys $pins] {
  if {![dict exists $ports $name]} {
    fault "pin $name is no port of the netlist"
  }
}

# Pins against the database's terminals
set top_layer 0
foreach {name mterm} $pins {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fault "pin $name has no terminal in the database"
    continue
  }
  if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
    fault "pin $name is [$mterm getIoType] [$mterm getSigType], database [$bterm getIoType] [$bterm getSigType]"
  }
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [box_text [$box getTechLayer] $box]
      set top_layer [expr {max($top_layer, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
  set wanted {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend wanted [box_text [$box getTechLayer] $box]
    }
  }
  if {[llength $shapes] == 0} {
    fault "pin $name has no shape"
  } elseif {[lsort $shapes] ne [lsort $wanted]} {
    fault "pin $name: shapes [lrange [lsort $shapes] 0 2] ..., database [lrange [lsort $wanted] 0 2] ..."
  }
}

# Obstructions
set obstructed {}
foreach box [$master getObstructions] {
  dict set obstructed [[$box getTechLayer] getName] 1
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_layer && ![dict exists $obstructed [$layer getName]]} {
    fault "no obstruction on [$layer getName]"
  }
}

set supplies [llength [lsearch -all -regexp [lmap mterm [dict values $pins] {$mterm getSigType}] {POWER|GROUND}]]
puts "$step: [dict size $pins] pins ($supplies supplies), size $size um, obstructions on [lsort [dict keys $obstructed]]"
if {[llength $faults] > 0} {
  puts "$step: FAIL ([llength $faults] differences)"
  exit 1
}
puts "$step: PASS"
