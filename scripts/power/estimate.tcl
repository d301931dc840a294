# Power of one database at TT with the workload's activity, by instance
source [file join [file dirname [info script]] load.tcl]

foreach key {POWER_ACTIVITY POWER_TABLE} {
  if {![info exists ::env($key)] || $::env($key) eq ""} {
    power_fail "$key is not set"
  }
}

# Power is computed with no clock defined, so only the ports' drivers, loads
# and case analysis are taken from the functional constraints (written by
# scripts/power/units.tcl). OpenSTA gives every pin of a clock network its
# clock's rate whatever was set, which would hide gated and stopped branches.
source [file join $::env(POWER_WORK) ports.sdc]

# Parasitics: extracted when given, else estimated from placement with the
# flow's clock wire setting
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set parasitics [file tail $::env(POWER_SPEF)]
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Before the tree is built a clock is one net with a slew of several ns, and
# OpenSTA limits a pin's toggle rate by its slew. So the clock pins of a
# placed database are given 30 ps, the order of a built tree's sink slew.
set tree_built [expr {![regexp {^[123]_} [file tail $::env(POWER_DB)]]}]
set clock_nets {}
if {!$tree_built} {
  foreach net [lindex [power_clock_network] 1] {
    dict set clock_nets [string map {\\ {}} [$net getName]] 1
  }
}

# Activity of every net in the workload's window, set on each pin of the
# net and on the input ports. read_vcd takes a slash in a flat net's name for a
# level of hierarchy, so the window's counts are set pin by pin instead.
set handle [open $::env(POWER_ACTIVITY)]
if {[gets $handle] ne "net\tdensity\tduty"} {
  power_fail "$::env(POWER_ACTIVITY) has an unknown header"
}
set activity {}
while {[gets $handle line] >= 0} {
  lassign [split $line \t] net density duty
  dict set activity $net [list $density $duty]
}
close $handle
set clock_pins {}
foreach pin [get_pins -hierarchical *] {
  set net [$pin net]
  if {$net eq "NULL"} {
    continue
  }
  set name [string map {\\ {}} [get_full_name $net]]
  if {[dict exists $activity $name]} {
    sta::set_power_pin_activity $pin {*}[dict get $activity $name]
  }
  if {[dict exists $clock_nets $name]} {
    lappend clock_pins $pin
  }
}
if {[llength $clock_pins]} {
  set_assigned_transition -rise -fall 30 $clock_pins
  puts "POWER clock slew of 30 ps assigned to [llength $clock_pins] clock pins, as no tree is built"
}
foreach port [all_inputs] {
  set name [string map {\\ {}} [get_full_name $port]]
  if {[dict exists $activity $name]} {
    sta::set_power_input_port_activity $port {*}[dict get $activity $name]
  }
}
report_activity_annotation

# Per-instance power, in the columns of the sign-off command's own table
set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set pins 0
set unannotated {}
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  if {[$inst liberty_cell] eq "NULL"} {
    if {[llength [get_pins -quiet -of_objects $inst]]} {
      power_fail "no Liberty for $cell ($name)"
    }
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] ni {user vcd}} {
      lappend unannotated [get_full_name $pin]
    }
  }
  puts $table [join [list $name $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table

# Clock pins of the SRAMs: their power follows these rates
foreach inst [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $inst -filter "name =~ *clk"] {
    lassign [get_property $pin activity] density duty origin
    puts [format "POWER macro clock %s %.4g MHz %.3f %s" [get_full_name $pin] [expr {$density / 2e6}] $duty $origin]
  }
}

puts "POWER parasitics $parasitics"
puts "POWER pins $pins"
puts "POWER unannotated [llength $unannotated]"
foreach pin [lrange $unannotated 0 9] {
  puts "POWER unannotated pin $pin"
}
report_power
