# Group and output loads of every instance, for the unit map
foreach key {POWER_CELLS} {
  if {![info exists ::env($key)] || $::env($key) eq ""} {
    power_fail "$key is not set"
  }
}

# Registers by the timer. Clock cells are the buffers, inverters and clock
# gates reached from a clock port through such cells alone.
set registers {}
foreach inst [all_registers -cells] {
  dict set registers [string map {\\ {}} [get_full_name $inst]] 1
}
set clock_cells {}
foreach name [lindex [power_clock_network] 0] {
  dict set clock_cells $name 1
}

set table [open $::env(POWER_CELLS) w]
puts $table "instance\tcell\tgroup\tloads"
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set group macro
  } elseif {[dict exists $clock_cells $name]} {
    set group clock
  } elseif {[dict exists $registers $name]} {
    set group sequential
  } elseif {[$master getType] ne "CORE"} {
    set group physical
  } else {
    set group combinational
  }
  set loads {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        lappend loads [string map {\\ {}} [[$other getInst] getName]]
      }
    }
    foreach port [$net getBTerms] {
      lappend loads "port:[string map {\\ {}} [$port getName]]"
    }
  }
  puts $table [join [list $name [$master getName] $group [join [lsort -unique $loads] " "]] \t]
}
close $table
puts "POWER cells [llength [[ord::get_db_block] getInsts]] written to $::env(POWER_CELLS)"
