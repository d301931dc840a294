# UPF check of a placed or final database (openroad; TXE_UPF names the UPF,
# TXE_ODB the database). The UPF is read as a list of commands of a fixed
# subset; any other command, option or value is an error, and the check
# fails without looking at the database. Then, on the database:
# - every supply port is a power or ground terminal on its supply net, and
#   every supply net is in the database; every supply net of the database is
#   in the UPF;
# - every domain element matches cells, and every cell sits in the domain the
#   UPF gives it. A cell sits in a domain when its supply pins are on the
#   nets of the domain's primary supply set and it lies inside the TX region
#   exactly when that power net is VDD_TX (the test of check_domains.tcl).
#   A buffer or inverter of the including scope that sits in a switched
#   domain is accepted when all it drives, through further buffers, is that
#   domain's elements or a clamp's data input (the rule by which the flow
#   places repair and clock buffers);
# - every net that leaves a domain with an isolation strategy is read only
#   at the data input of a cell that the strategy names, and each such clamp
#   sits in the parent domain on the isolation supply, clamps to the stated
#   value, and takes on its other input the isolation signal's port, through
#   buffers and inverters only, with the polarity that sets the clamp while
#   the signal is at its active level;
# - domains without level shifters share their ON voltage.
# A flat UPF (TXE_UPF_FLAT=1, or one whose isolation names its clamps by
# -instance) lists cells by their names in the netlist view, as
# write_verilog spells them, and names every clamp input that it isolates.
# Exits 1 on any fault, and when it can't run.

set step "upf check"

# The file reads itself once more under a catch, so that a script error
# also ends in a failed check
if {![info exists upf_check_caught]} {
  set upf_check_caught 1
  if {[catch {source [info script]} message]} {
    puts "$step: cannot run: $message"
    puts "$step: FAIL"
    exit 1
  }
  exit 0
}

proc fail_run {message} {
  puts "$::step: cannot run: $message"
  puts "$::step: FAIL"
  exit 1
}

set ::faults {}
proc fault {text} {
  lappend ::faults $text
}

foreach name {TXE_UPF TXE_ODB} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail_run "set $name to a readable file"
  }
}

# The TX region holds the rows on this net (flow/supplies.tcl)
set region_net VDD_TX

# Reading the UPF

set upf(version) ""
set upf(top) ""
set upf(ports) {}
set upf(nets) {}
set upf(connections) {}
set upf(sets) {}
set upf(domains) {}
set upf(states) {}
set upf(isolations) {}
set upf(cells) {}
set upf(shifters) {}

# Options by kind: flag, value, or repeated (a list of values); returns a
# dict with the positional arguments under "names"
proc upf_options {command arguments count spec} {
  set result [dict create names {}]
  set index 0
  while {$index < [llength $arguments]} {
    set word [lindex $arguments $index]
    incr index
    if {[string index $word 0] ne "-"} {
      dict lappend result names $word
      continue
    }
    if {![dict exists $spec $word]} {
      error "$command: option $word is not understood"
    }
    set kind [dict get $spec $word]
    if {$kind ne "repeated" && [dict exists $result $word]} {
      error "$command: option $word given twice"
    }
    if {$kind eq "flag"} {
      dict set result $word 1
      continue
    }
    if {$index >= [llength $arguments]} {
      error "$command: option $word has no value"
    }
    set value [lindex $arguments $index]
    incr index
    if {$kind eq "repeated"} {
      dict lappend result $word $value
    } else {
      dict set result $word $value
    }
  }
  if {[llength [dict get $result names]] != $count} {
    error "$command: $count name(s) expected, found [llength [dict get $result names]]"
  }
  return $result
}

proc upf_required {command options name} {
  if {![dict exists $options $name]} {
    error "$command: option $name is required"
  }
  return [dict get $options $name]
}

set upf_kinds {ports "supply port" nets "supply net" sets "supply set" domains "power domain"
  isolations "isolation strategy" cells "interface cell" shifters "level shifter strategy"}

proc upf_defined {kind name} {
  if {![dict exists $::upf($kind) $name]} {
    error "[dict get $::upf_kinds $kind] $name is not defined before its use"
  }
}

proc upf_new {kind name} {
  if {[dict exists $::upf($kind) $name]} {
    error "[dict get $::upf_kinds $kind] $name defined twice"
  }
}

proc upf_one_of {command option value allowed} {
  if {$value ni $allowed} {
    error "$command: $option $value is not understood (this check reads [join $allowed {, }])"
  }
}

proc cmd_upf_version {args} {
  set options [upf_options upf_version $args 1 {}]
  set version [lindex [dict get $options names] 0]
  upf_one_of upf_version version $version {2.0 2.1}
  set ::upf(version) $version
}

proc cmd_set_design_top {args} {
  set options [upf_options set_design_top $args 1 {}]
  set ::upf(top) [lindex [dict get $options names] 0]
}

proc cmd_create_supply_port {args} {
  set options [upf_options create_supply_port $args 1 {-direction value}]
  set name [lindex [dict get $options names] 0]
  upf_new ports $name
  if {[dict exists $options -direction]} {
    upf_one_of create_supply_port -direction [dict get $options -direction] {in}
  }
  dict set ::upf(ports) $name $::upf_line
}

proc cmd_create_supply_net {args} {
  set options [upf_options create_supply_net $args 1 {}]
  set name [lindex [dict get $options names] 0]
  upf_new nets $name
  dict set ::upf(nets) $name $::upf_line
}

proc cmd_connect_supply_net {args} {
  set options [upf_options connect_supply_net $args 1 {-ports value}]
  set net [lindex [dict get $options names] 0]
  upf_defined nets $net
  foreach port [upf_required connect_supply_net $options -ports] {
    upf_defined ports $port
    lappend ::upf(connections) [list $net $port]
  }
}

proc cmd_create_supply_set {args} {
  set options [upf_options create_supply_set $args 1 {-function repeated}]
  set name [lindex [dict get $options names] 0]
  upf_new sets $name
  set functions {}
  foreach function [upf_required create_supply_set $options -function] {
    if {[llength $function] != 2} {
      error "create_supply_set: -function {$function} is not {function net}"
    }
    lassign $function role net
    upf_one_of create_supply_set -function $role {power ground}
    if {[dict exists $functions $role]} {
      error "create_supply_set: function $role given twice"
    }
    upf_defined nets $net
    dict set functions $role $net
  }
  foreach role {power ground} {
    if {![dict exists $functions $role]} {
      error "create_supply_set $name: no $role function"
    }
  }
  dict set ::upf(sets) $name $functions
}

proc cmd_create_power_domain {args} {
  set options [upf_options create_power_domain $args 1 {-elements value -include_scope flag -supply repeated}]
  set name [lindex [dict get $options names] 0]
  upf_new domains $name
  set elements {}
  if {[dict exists $options -elements]} {
    set elements [dict get $options -elements]
  }
  set scope [dict exists $options -include_scope]
  if {!$scope && [llength $elements] == 0} {
    error "create_power_domain $name: no elements and no -include_scope"
  }
  set primary ""
  foreach supply [upf_required create_power_domain $options -supply] {
    if {[llength $supply] != 2} {
      error "create_power_domain: -supply {$supply} is not {handle set}"
    }
    lassign $supply handle set
    upf_one_of create_power_domain -supply $handle {primary}
    upf_defined sets $set
    set primary $set
  }
  if {$scope} {
    dict for {other domain} $::upf(domains) {
      if {[dict get $domain scope]} {
        error "create_power_domain: $other and $name both include the scope"
      }
    }
  }
  dict set ::upf(domains) $name [dict create elements $elements scope $scope primary $primary]
}

# A supply expression: terms 'function == OFF' or 'function == {FULL_ON volts}'
# joined by &&; returns a dict function {state volts}
proc upf_supply_expr {set expression} {
  set terms {}
  foreach term [split [string map {&& \x01} $expression] \x01] {
    if {[regexp {^\s*(\w+)\s*==\s*OFF\s*$} $term -> role]} {
      set value {OFF {}}
    } elseif {[regexp {^\s*(\w+)\s*==\s*\{\s*FULL_ON\s+([0-9]*\.?[0-9]+)\s*\}\s*$} $term -> role volts]} {
      set value [list FULL_ON $volts]
    } else {
      error "add_power_state: supply term '[string trim $term]' is not understood"
    }
    if {![dict exists [dict get $::upf(sets) $set] $role]} {
      error "add_power_state: $set has no function $role"
    }
    dict set terms $role $value
  }
  return $terms
}

proc cmd_add_power_state {args} {
  if {[llength $args] < 1} {
    error "add_power_state: no supply set"
  }
  set set [lindex $args 0]
  upf_defined sets $set
  set rest [lrange $args 1 end]
  if {[llength $rest] == 0 || [llength $rest] % 3 != 0} {
    error "add_power_state: states are not '-state name {-supply_expr {...}}'"
  }
  foreach {option state body} $rest {
    if {$option ne "-state"} {
      error "add_power_state: option $option is not understood"
    }
    if {[dict exists $::upf(states) $set $state]} {
      error "add_power_state: state $state of $set given twice"
    }
    if {[llength $body] != 2 || [lindex $body 0] ne "-supply_expr"} {
      error "add_power_state: state $state is not {-supply_expr {...}}"
    }
    dict set ::upf(states) $set $state [upf_supply_expr $set [lindex $body 1]]
  }
}

proc cmd_set_isolation {args} {
  set options [upf_options set_isolation $args 1 {-domain value -applies_to value -isolation_supply value
    -clamp_value value -isolation_signal value -isolation_sense value -location value -instance value}]
  set name [lindex [dict get $options names] 0]
  upf_new isolations $name
  set domain [upf_required set_isolation $options -domain]
  upf_defined domains $domain
  upf_one_of set_isolation -applies_to [upf_required set_isolation $options -applies_to] {outputs}
  set supply [upf_required set_isolation $options -isolation_supply]
  upf_defined sets $supply
  set clamp [upf_required set_isolation $options -clamp_value]
  upf_one_of set_isolation -clamp_value $clamp {0 1}
  set signal [upf_required set_isolation $options -isolation_signal]
  if {[llength $signal] != 1} {
    error "set_isolation: one -isolation_signal expected"
  }
  set sense [upf_required set_isolation $options -isolation_sense]
  upf_one_of set_isolation -isolation_sense $sense {high low}
  upf_one_of set_isolation -location [upf_required set_isolation $options -location] {parent}
  set instances {}
  if {[dict exists $options -instance]} {
    set instances [dict get $options -instance]
    if {[llength $instances] == 0} {
      error "set_isolation: -instance names no cell"
    }
    foreach pair $instances {
      if {[llength $pair] != 2} {
        error "set_isolation: -instance {$pair} is not {instance port}"
      }
    }
  }
  dict set ::upf(isolations) $name [dict create domain $domain supply $supply clamp $clamp \
    signal $signal sense $sense cells {} instances $instances]
}

proc cmd_use_interface_cell {args} {
  set options [upf_options use_interface_cell $args 1 {-strategy value -domain value -lib_cells value}]
  set name [lindex [dict get $options names] 0]
  upf_new cells $name
  set domain [upf_required use_interface_cell $options -domain]
  upf_defined domains $domain
  set cells [upf_required use_interface_cell $options -lib_cells]
  foreach strategy [upf_required use_interface_cell $options -strategy] {
    if {[dict exists $::upf(isolations) $strategy]} {
      if {[dict get $::upf(isolations) $strategy domain] ne $domain} {
        error "use_interface_cell: strategy $strategy is not of domain $domain"
      }
      set named [concat [dict get $::upf(isolations) $strategy cells] $cells]
      dict set ::upf(isolations) $strategy cells $named
    } else {
      error "use_interface_cell: isolation strategy $strategy is not defined before its use"
    }
  }
  dict set ::upf(cells) $name $cells
}

proc cmd_set_level_shifter {args} {
  set options [upf_options set_level_shifter $args 1 {-domain value -no_shift flag}]
  set name [lindex [dict get $options names] 0]
  upf_new shifters $name
  set domain [upf_required set_level_shifter $options -domain]
  upf_defined domains $domain
  if {![dict exists $options -no_shift]} {
    error "set_level_shifter: only -no_shift strategies are understood"
  }
  dict set ::upf(shifters) $name $domain
}

# Each command runs in an interpreter that holds the UPF commands alone, so
# anything else (another command, a variable, a substitution) is an error
set upf_file $::env(TXE_UPF)
set reader [interp create]
foreach command [$reader eval {info commands}] {
  $reader hide $command
}
foreach command {upf_version set_design_top create_supply_port create_supply_net connect_supply_net
    create_supply_set create_power_domain add_power_state set_isolation use_interface_cell
    set_level_shifter} {
  interp alias $reader $command {} cmd_$command
}

set channel [open $upf_file]
set lines [split [read $channel] "\n"]
close $channel
set text ""
set first 0
set commands 0
set depth 0
for {set number 1} {$number <= [llength $lines]} {incr number} {
  set line [lindex $lines [expr {$number - 1}]]
  if {$text eq ""} {
    if {[regexp {^\s*(#.*)?$} $line]} {
      continue
    }
    set first $number
    set depth 0
  }
  append text $line "\n"
  if {[regexp {(^|[^\\])(\\\\)*\\$} $line]} {
    continue
  }
  # A flat UPF's element list runs to tens of thousands of lines, and
  # testing the whole text after each would take minutes; a long command is
  # tested only once its braces balance
  set bare [regsub -all {\\.} $line {}]
  incr depth [expr {[llength [split $bare "\{"]] - [llength [split $bare "\}"]]}]
  if {($depth > 0 && [string length $text] > 4096) || ![info complete $text]} {
    continue
  }
  set ::upf_line $first
  if {[catch {$reader eval $text} message]} {
    regsub {^invalid command name "([^"]*)"} $message {command \1 is not understood} message
    fail_run "[file tail $upf_file] line $first: $message"
  }
  incr commands
  set text ""
}
if {$text ne ""} {
  fail_run "[file tail $upf_file] line $first: command not complete at the end of the file"
}
interp delete $reader
foreach {what key} {upf_version version set_design_top top} {
  if {$upf($key) eq ""} {
    fail_run "[file tail $upf_file] has no $what"
  }
}
set scope_domain ""
dict for {name domain} $upf(domains) {
  if {[dict get $domain scope]} {
    set scope_domain $name
  }
}
if {$scope_domain eq ""} {
  fail_run "[file tail $upf_file]: no domain includes the scope, so cells outside every element have none"
}

set flat 0
if {[info exists ::env(TXE_UPF_FLAT)] && $::env(TXE_UPF_FLAT) ne ""} {
  if {$::env(TXE_UPF_FLAT) ni {0 1}} {
    fail_run "TXE_UPF_FLAT is '$::env(TXE_UPF_FLAT)', not 0 or 1"
  }
  set flat $::env(TXE_UPF_FLAT)
}
dict for {name strategy} $upf(isolations) {
  if {[llength [dict get $strategy instances]] > 0} {
    set flat 1
  }
}

# UPF alone: an isolation supply is always on; domains without level
# shifters share their ON voltage
proc on_volts {set} {
  set volts {}
  if {[dict exists $::upf(states) $set]} {
    dict for {state terms} [dict get $::upf(states) $set] {
      if {[lindex [dict get $terms power] 0] eq "FULL_ON"} {
        lappend volts [lindex [dict get $terms power] 1]
      }
    }
  }
  return [lsort -unique -real $volts]
}

dict for {name strategy} $upf(isolations) {
  set supply [dict get $strategy supply]
  if {![dict exists $upf(states) $supply]} {
    fault "isolation $name: its supply $supply has no power states, so it is not known to be always on"
  } else {
    dict for {state terms} [dict get $upf(states) $supply] {
      dict for {role value} $terms {
        if {[lindex $value 0] eq "OFF"} {
          fault "isolation $name: its supply $supply is OFF in state $state"
        }
      }
    }
  }
  if {[llength [dict get $strategy cells]] == 0} {
    fault "isolation $name: no use_interface_cell names its cells"
  }
}
set shift_summary {}
dict for {name domain} $upf(shifters) {
  set volts [on_volts [dict get $upf(domains) $domain primary]]
  if {[llength $volts] == 0} {
    fault "level shifters $name: $domain has no ON voltage"
    continue
  }
  dict for {other data} $upf(domains) {
    set others [on_volts [dict get $data primary]]
    if {$other ne $domain && [llength $others] > 0 && $others ne $volts} {
      fault "level shifters $name: $domain is at $volts V and $other at $others V, yet no shifting"
    }
  }
  lappend shift_summary "$name: $domain at $volts V as every other domain"
}

# The database

read_db $::env(TXE_ODB)
set block [ord::get_db_block]
if {[$block getName] ne $upf(top)} {
  fault "design top $upf(top), database [$block getName]"
}
set region [$block findRegion TX]
if {$region eq "NULL"} {
  fail_run "the database has no region TX"
}
set box [lindex [$region getBoundaries] 0]

# Flat UPF: the names of the netlist view, which write_verilog writes here
# as the view does, without the cells that have no signal pin (taps, fill,
# decaps). The database keeps the flat names unescaped, with a backslash
# before each bracket.
set netlist_cells {}
set netlist_spelling {}
set by_text {}
if {$flat} {
  set no_signal {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach pin [$master getMTerms] {
        if {[$pin getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {$signals == 0} {
        lappend no_signal [$master getName]
      }
    }
  }
  close [file tempfile netlist_file upf_netlist.v]
  write_verilog -include_pwr_gnd -remove_cells $no_signal $netlist_file
  set channel [open $netlist_file]
  set netlist_text [read $channel]
  close $channel
  file delete $netlist_file

  foreach inst [$block getInsts] {
    dict set by_text [string map {\\ {}} [$inst getName]] [$inst getName]
  }
  foreach statement [split [regsub -all {//[^\n]*} $netlist_text {}] ";"] {
    set statement [string trim $statement]
    if {$statement eq "" || [regexp {^(module|input|output|inout|wire|assign|endmodule)\M} $statement]} {
      continue
    }
    if {![regexp {^\S+\s+(\\\S+|[^\s(]+)\s*\(} $statement -> token]} {
      fail_run "netlist view: statement not understood: [string range $statement 0 120]"
    }
    set text $token
    if {[string index $token 0] eq "\\"} {
      set text [string range $token 1 end]
      # The escaped name ends at the space that follows it
      append token " "
    }
    if {![dict exists $by_text $text]} {
      fail_run "netlist view: instance $token is not a cell of the database"
    }
    dict set netlist_cells $token [dict get $by_text $text]
    dict set netlist_spelling [dict get $by_text $text] $token
  }
  if {[dict size $netlist_cells] == 0} {
    fail_run "netlist view: write_verilog wrote no instance"
  }
  unset netlist_text
}

# A flat UPF's name as a database cell, or "" with the reason in ::miss
proc flat_cell {element} {
  if {[dict exists $::netlist_cells $element]} {
    return [dict get $::netlist_cells $element]
  }
  set text [string trim $element]
  if {[string index $text 0] eq "\\"} {
    set text [string range $text 1 end]
  }
  set ::miss "{$element} is not a name of the flat netlist"
  if {[dict exists $::by_text $text]} {
    set name [dict get $::by_text $text]
    if {[dict exists $::netlist_spelling $name]} {
      append ::miss ", which spells it {[dict get $::netlist_spelling $name]}"
    } else {
      set ::miss "{$element} is a [[[$::block findInst $name] getMaster] getName] without a signal pin, and the netlist view leaves out taps and fill"
    }
  }
  return ""
}

# Supplies
dict for {name line} $upf(nets) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fault "supply net $name (line $line) is not in the database"
  } elseif {[$net getSigType] ni {POWER GROUND} || ![$net isSpecial]} {
    fault "supply net $name (line $line) is a [$net getSigType] net in the database"
  }
}
dict for {name line} $upf(ports) {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    fault "supply port $name (line $line) is not in the database"
  } elseif {[$port getSigType] ni {POWER GROUND}} {
    fault "supply port $name (line $line) is a [$port getSigType] terminal in the database"
  }
}
foreach connection $upf(connections) {
  lassign $connection name port_name
  set port [$block findBTerm $port_name]
  if {$port ne "NULL" && ([$port getNet] eq "NULL" || [[$port getNet] getName] ne $name)} {
    fault "supply port $port_name is not on the net $name in the database"
  }
}
set database_supplies 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    incr database_supplies
    if {![dict exists $upf(nets) [$net getName]]} {
      fault "database supply net [$net getName] is not in the UPF"
    }
  }
}
dict for {name functions} $upf(sets) {
  foreach {role type} {power POWER ground GROUND} {
    set net [$block findNet [dict get $functions $role]]
    if {$net ne "NULL" && [$net getSigType] ne $type} {
      fault "supply set $name: its $role net [$net getName] is a [$net getSigType] net"
    }
  }
}

# Cells: where they sit

proc physical_only {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ([regexp {^(CORE_WELLTAP|CORE_SPACER|CORE_ANTENNACELL|ENDCAP)} [$master getType]] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]])}]
}

proc buffer_like {inst} {
  return [regexp {^(BUF|HB|INV)\w*_ASAP7} [[$inst getMaster] getName]]
}

proc inside {inst} {
  global box
  set bounds [$inst getBBox]
  set x [expr {([$bounds xMin] + [$bounds xMax]) / 2}]
  set y [expr {([$bounds yMin] + [$bounds yMax]) / 2}]
  return [expr {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]}]
}

# Place and supply nets of a cell, as compared with a domain's
proc place_of {inst} {
  set power {}
  set ground {}
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [expr {[$iterm getNet] eq "NULL" ? "(open)" : [[$iterm getNet] getName]}]
    if {$type eq "POWER"} {
      lappend power $net
    } else {
      lappend ground $net
    }
  }
  set region [expr {[inside $inst] ? "inside" : "outside"}]
  return "$region [join [lsort -unique $power] ,] [join [lsort -unique $ground] ,]"
}

foreach name [dict keys $upf(domains)] {
  set functions [dict get $upf(sets) [dict get $upf(domains) $name primary]]
  set power [dict get $functions power]
  set region [expr {$power eq $region_net ? "inside" : "outside"}]
  set domain_place($name) "$region $power [dict get $functions ground]"
}

proc sits_in {inst domain} {
  return [expr {[place_of $inst] eq $::domain_place($domain)}]
}

# Domain of a cell by the UPF: the domain whose element holds it, else the
# domain that includes the scope
proc element_match {element name} {
  if {[regexp {[*?]} $element]} {
    return [expr {[string match $element $name] || [string match "$element/*" $name]}]
  }
  return [expr {$name eq $element || [string equal -length [string length "$element/"] "$element/" $name]}]
}

proc upf_domain {name} {
  if {$::flat} {
    if {[dict exists $::flat_domain $name]} {
      return [dict get $::flat_domain $name]
    }
    return $::scope_domain
  }
  set found {}
  dict for {domain data} $::upf(domains) {
    foreach element [dict get $data elements] {
      if {[element_match $element $name]} {
        lappend found $domain
        dict incr ::element_cells "$domain $element"
      }
    }
  }
  set found [lsort -unique $found]
  if {[llength $found] > 1} {
    fault "$name is an element of [join $found { and }]"
  }
  if {[llength $found] == 0} {
    return $::scope_domain
  }
  return [lindex $found 0]
}

# Masters that a domain's isolation strategies name
proc clamp_masters {domain} {
  set masters {}
  dict for {name strategy} $::upf(isolations) {
    if {[dict get $strategy domain] eq $domain} {
      lappend masters {*}[dict get $strategy cells]
    }
  }
  return $masters
}

# Whether everything the cell drives, through buffers and inverters, is an
# element of the domain or a clamp input outside it
proc serves {inst domain seen_name} {
  upvar $seen_name seen
  if {[info exists seen([$inst getName])]} {
    return 1
  }
  set seen([$inst getName]) 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set other [$load getInst]
      if {[buffer_like $other]} {
        if {![serves $other $domain seen]} {
          return 0
        }
      } elseif {[upf_domain [$other getName]] eq $domain} {
        continue
      } elseif {[[$other getMaster] getName] ni [clamp_masters $domain] || [sits_in $other $domain]} {
        return 0
      }
    }
  }
  return 1
}

set element_cells {}
set physical 0

# Elements of a flat UPF by cell, each named once
set flat_domain {}
if {$flat} {
  dict for {name data} $upf(domains) {
    foreach element [dict get $data elements] {
      dict set element_cells "$name $element" 0
      set cell [flat_cell $element]
      if {$cell eq ""} {
        fault "domain $name: element $::miss"
        continue
      }
      dict incr element_cells "$name $element"
      if {[dict exists $flat_domain $cell]} {
        if {[dict get $flat_domain $cell] eq $name} {
          fault "domain $name: $cell is listed twice"
        } else {
          fault "$cell is an element of [dict get $flat_domain $cell] and $name"
        }
        continue
      }
      dict set flat_domain $cell $name
    }
  }
}
set members {}
set accepted {}
set unlisted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[physical_only $inst]} {
    set home($name) ""
    incr physical
    continue
  }
  set domain [upf_domain $name]
  dict incr members $domain
  if {[sits_in $inst $domain]} {
    set home($name) $domain
    continue
  }
  set place [place_of $inst]
  set home($name) ""
  foreach other [dict keys $upf(domains)] {
    if {$place eq $domain_place($other)} {
      set home($name) $other
    }
  }
  if {$home($name) ne ""} {
    dict incr unlisted $home($name)
  }
  # A flat UPF names every cell's domain, so no buffer is taken as serving one
  if {!$flat && $domain eq $scope_domain && $home($name) ne "" && [buffer_like $inst]} {
    array unset seen
    if {[serves $inst $home($name) seen]} {
      dict incr accepted "$domain $home($name)"
      continue
    }
  }
  fault "$name ([[$inst getMaster] getName]): the UPF gives it $domain ($domain_place($domain)); it is $place"
}
dict for {name data} $upf(domains) {
  foreach element [dict get $data elements] {
    if {![dict exists $element_cells "$name $element"]} {
      fault "domain $name: element $element matches no cell"
    }
  }
}

# Isolation: the nets that leave the domain, their clamps and the clamps'
# enables, traced back through buffers and inverters to the signal's port
set isolation_summary {}
dict for {name strategy} $upf(isolations) {
  set domain [dict get $strategy domain]
  set masters [dict get $strategy cells]
  foreach master $masters {
    if {[[ord::get_db] findMaster $master] eq "NULL"} {
      fault "isolation $name: cell $master is not in the libraries"
    }
  }
  set signal [dict get $strategy signal]
  set port [$block findBTerm $signal]
  if {$port eq "NULL" || [$port getIoType] ne "INPUT"} {
    fault "isolation $name: the isolation signal $signal is not an input port of the design"
  }
  set active [expr {[dict get $strategy sense] eq "high"}]
  set supply [dict get $upf(sets) [dict get $strategy supply]]
  set supply_nets [list [dict get $supply power] [dict get $supply ground]]

  set outputs 0
  set clamps {}
  foreach inst [$block getInsts] {
    if {$home([$inst getName]) ne $domain} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      set leaves 0
      foreach bterm [$net getBTerms] {
        fault "isolation $name: [$inst getName] drives the port [$bterm getName] unclamped"
        set leaves 1
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || $home([[$load getInst] getName]) eq $domain} {
          continue
        }
        set leaves 1
        set clamp [$load getInst]
        if {[[$clamp getMaster] getName] ni $masters} {
          fault "isolation $name: [$net getName] leaves $domain unclamped into [$clamp getName]/[[$load getMTerm] getName] ([[$clamp getMaster] getName])"
          continue
        }
        dict lappend clamps [$clamp getName] [[$load getMTerm] getName]
      }
      incr outputs $leaves
    }
  }

  set chains {}
  set chain_cells {}
  if {$flat} {
    set parent $scope_domain
  } else {
    set parent [upf_domain [join [lrange [split [lindex [dict get $upf(domains) $domain elements] 0] /] 0 end-1] /]]
  }

  # A flat UPF names each clamp input by -instance, and names nothing else
  if {$flat} {
    set named {}
    foreach pair [dict get $strategy instances] {
      lassign $pair element pin
      set cell [flat_cell $element]
      if {$cell eq ""} {
        fault "isolation $name: -instance $::miss"
        continue
      }
      if {[dict exists $named "$cell $pin"]} {
        fault "isolation $name: -instance names $cell/$pin twice"
      }
      dict set named "$cell $pin" 1
      if {![dict exists $clamps $cell] || $pin ni [dict get $clamps $cell]} {
        fault "isolation $name: -instance names $cell/$pin, which reads no net that leaves $domain"
      }
    }
    if {[dict size $named] == 0} {
      fault "isolation $name: a flat UPF names its clamps by -instance, and this strategy names none"
    }
    dict for {clamp_name data_pins} $clamps {
      foreach pin $data_pins {
        if {![dict exists $named "$clamp_name $pin"]} {
          set net [[[$block findInst $clamp_name] findITerm $pin] getNet]
          fault "isolation $name: [$net getName] leaves $domain into $clamp_name/$pin, but -instance does not name it"
        }
      }
    }
  }
  dict for {clamp_name data_pins} $clamps {
    set clamp [$block findInst $clamp_name]
    set master [[$clamp getMaster] getName]
    if {$home($clamp_name) ne $parent} {
      fault "isolation $name: clamp $clamp_name is not in the parent domain $parent ([place_of $clamp])"
    }
    lassign [place_of $clamp] region power ground
    if {[list $power $ground] ne $supply_nets} {
      fault "isolation $name: clamp $clamp_name is on $power/$ground, not on the isolation supply [dict get $strategy supply]"
    }
    # Value that the gate's output takes with its enable at the controlling value
    if {[regexp {^AND\d} $master]} {
      set value 0
    } elseif {[regexp {^OR\d} $master]} {
      set value 1
    } else {
      fault "isolation $name: clamp $clamp_name is a $master, neither AND nor OR"
      continue
    }
    if {$value != [dict get $strategy clamp]} {
      fault "isolation $name: clamp $clamp_name ($master) holds $value, the UPF states clamp value [dict get $strategy clamp]"
    }
    set enables {}
    foreach iterm [$clamp getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni $data_pins} {
        lappend enables $iterm
      }
    }
    if {[llength $enables] != 1} {
      fault "isolation $name: clamp $clamp_name has [llength $enables] inputs besides its data input [join $data_pins ,]"
      continue
    }
    # Trace the enable back to the port
    set iterm [lindex $enables 0]
    set chain {}
    set inversions 0
    set reached 0
    while {[llength $chain] < 64} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        fault "isolation $name: the enable of $clamp_name is unconnected"
        break
      }
      if {$port ne "NULL" && [$port getNet] eq $net} {
        set reached 1
        break
      }
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq "" || ![buffer_like $driver]} {
        set what [expr {$driver eq "" ? "the net [$net getName] (ports: [join [lmap b [$net getBTerms] {$b getName}] ,])" : "[$driver getName] ([[$driver getMaster] getName])"}]
        fault "isolation $name: the enable of $clamp_name comes from $what, not from the isolation signal $signal through buffers"
        break
      }
      set driver_master [[$driver getMaster] getName]
      set chain [linsert $chain 0 [regsub {_ASAP7_75t_\w+$} $driver_master {}]]
      if {[string match "INV*" $driver_master]} {
        incr inversions
      }
      if {$home([$driver getName]) ne $parent} {
        fault "isolation $name: [$driver getName] on the enable of $clamp_name is not in $parent ([place_of $driver])"
      }
      dict set chain_cells [$driver getName] $driver_master
      set iterm ""
      foreach candidate [$driver getITerms] {
        if {[$candidate isInputSignal]} {
          set iterm $candidate
        }
      }
    }
    if {!$reached} {
      continue
    }
    # The enable's level while the signal is active; AND clamps at 0, OR at 1
    set level [expr {$active ^ ($inversions % 2)}]
    if {$level != $value} {
      fault "isolation $name: clamp $clamp_name passes its data while $signal is [dict get $strategy sense] (its enable is $signal through $inversions inverter(s))"
    }
    # Runs of one master written as a count
    set runs [list $signal]
    set previous ""
    set count 0
    foreach cell [concat $chain {{}}] {
      if {$cell eq $previous} {
        incr count
        continue
      }
      if {$previous ne ""} {
        lappend runs [expr {$count > 1 ? "$count $previous" : $previous}]
      }
      set previous $cell
      set count 1
    }
    dict incr chains [join $runs " > "]
  }
  if {[dict size $clamps] == 0} {
    fault "isolation $name: no net leaves $domain, so no clamp of the strategy is in the design"
  }
  set masters_seen [lsort -unique [lmap clamp [dict keys $clamps] {[[$block findInst $clamp] getMaster] getName}]]
  set buffers 0
  set inverters 0
  dict for {cell master} $chain_cells {
    if {[string match "INV*" $master]} {
      incr inverters
    } else {
      incr buffers
    }
  }
  set prefix [lindex [dict keys $clamps] 0]
  foreach clamp_name [dict keys $clamps] {
    while {![string equal -length [string length $prefix] $prefix $clamp_name]} {
      set prefix [string range $prefix 0 end-1]
    }
  }
  lappend isolation_summary "isolation $name: $outputs nets leave $domain, [dict size $clamps] clamps ([join $masters_seen ,], named $prefix*) in $parent, clamp value [dict get $strategy clamp], enable $signal active [dict get $strategy sense]"
  lappend isolation_summary "  enables reach $signal through $buffers buffers and $inverters inverters (distinct cells); paths from the port:"
  dict for {chain count} $chains {
    lappend isolation_summary "    $chain: $count clamps"
  }
}

# Summary
puts "$step: [file tail $upf_file] ($commands commands) on [file tail $::env(TXE_ODB)]"
puts "  supplies: [dict size $upf(ports)] ports, [dict size $upf(nets)] nets, [dict size $upf(sets)] supply sets; $database_supplies supply nets in the database"
dict for {name data} $upf(domains) {
  set count [expr {[dict exists $members $name] ? [dict get $members $name] : 0}]
  set elements [expr {[dict get $data scope] ? "the scope" : [join [dict get $data elements] ,]}]
  if {$flat && ![dict get $data scope]} {
    set elements "[llength [dict get $data elements]] cells by name"
  }
  puts "  domain $name ($elements, $domain_place($name)): $count cells"
  dict for {key moved} $accepted {
    lassign $key domain other
    if {$domain eq $name} {
      puts "    $moved of them buffers and inverters that sit in $other and serve it alone"
    }
  }
}
puts "  $physical taps and fill not counted"
if {$flat} {
  puts "  flat netlist: [dict size $netlist_cells] instances as write_verilog writes them; every element and -instance name is looked up there"
  dict for {name count} $unlisted {
    puts "  $count cells that sit in $name are given another domain by the UPF"
  }
}
foreach line $isolation_summary {
  puts "  $line"
}
foreach line $shift_summary {
  puts "  level shifters $line"
}
if {[llength $faults] > 0} {
  foreach text [lrange $faults 0 29] {
    puts "  $text"
  }
  if {[llength $faults] > 30} {
    puts "  ... [expr {[llength $faults] - 30}] more"
  }
  puts "$step: [llength $faults] faults"
  puts "$step: FAIL"
  exit 1
}
puts "$step: PASS"
