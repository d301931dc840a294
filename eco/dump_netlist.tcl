# Flat netlist of a database or a synthesised netlist, one line per pin, for eco/cone_patch.py
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

if {[info exists ::env(TXE_DUMP_ODB)]} {
  ord::get_db
  read_db $::env(TXE_DUMP_ODB)
} else {
  read_verilog $::env(TXE_DUMP_VERILOG)
  link_design txe
}
set block [ord::get_db_block]
set out [open $::env(TXE_DUMP_OUT) w]

# ports
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
  puts $out [list port [$bterm getName] [$bterm getIoType] $net_name]
}

# instances: master, rail, place, then each connected pin
foreach inst [$block getInsts] {
  set rail -
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
      set rail [[$iterm getNet] getName]
    }
  }
  set box [$inst getBBox]
  puts $out [list inst [$inst getName] [[$inst getMaster] getName] $rail \
    [$inst getPlacementStatus] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    puts $out [list pin [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName] [$net getSigType]]
  }
}
close $out
