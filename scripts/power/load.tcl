# TT Liberty and one database, for the power scripts

proc power_fail {message} {
  puts stderr "POWER FAIL $message"
  exit 1
}

foreach key {POWER_DB POWER_WORK TC_NLDM_LIB_FILES ADDITIONAL_LIBS} {
  if {![info exists ::env($key)] || $::env($key) eq ""} {
    power_fail "$key is not set"
  }
}
if {![file isfile $::env(POWER_DB)]} {
  power_fail "no database $::env(POWER_DB)"
}

# The platform's TT views of the three thresholds, and the SRAMs' single views.
# OpenSTA keeps no set activity on the nets behind a macro's clocked outputs,
# so the SRAM views are read from copies whose output arcs are combinational.
# Their power tables are unchanged.
foreach library $::env(TC_NLDM_LIB_FILES) {
  read_liberty $library
}
file mkdir $::env(POWER_WORK)
foreach library $::env(ADDITIONAL_LIBS) {
  set handle [open $library]
  set text [read $handle]
  close $handle
  set copy [file join $::env(POWER_WORK) [file tail $library]]
  set handle [open $copy w]
  puts -nonewline $handle [regsub -all {timing_type\s*:\s*"?(rising|falling)_edge"?} $text "timing_type : combinational"]
  close $handle
  read_liberty $copy
}
read_db $::env(POWER_DB)

# Nets of the clock network: from the clock ports through buffers,
# inverters and clock gates. Returns {cell names} {nets}.
proc power_clock_network {} {
  set block [ord::get_db_block]
  set cells {}
  set found {}
  set nets {}
  foreach port {clk_core clk_dac clk_reg} {
    lappend nets [[$block findBTerm $port] getNet]
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [string map {\\ {}} [$inst getName]]
      if {![$iterm isInputSignal] || [dict exists $cells $name]} {
        continue
      }
      if {![regexp {^(BUF|INV|ICG|CKINV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      dict set cells $name 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [list [dict keys $cells] $found]
}
