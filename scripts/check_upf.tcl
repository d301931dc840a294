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
# - every net that leaves a domain with isolation strategies is read only
#   at the data input of a cell that one of them names, and each such clamp
#   input falls to exactly one strategy: in a hierarchical UPF by the output
#   of the domain's instance that it isolates, where the strategies'
#   -elements cover each output exactly once (a strategy without -elements
#   covers them all), and in a flat UPF by -instance. The outputs of u_tx
#   and the nets on them are read from the synthesised netlist (TXE_NETLIST,
#   by default 1_2_yosys.v beside the database), since the flat database has
#   lost them;
# - each clamp sits in the parent domain on the isolation supply, clamps to
#   the stated value, and takes on its other input its own strategy's
#   isolation signal, through buffers and inverters only, with the polarity
#   that sets the clamp while the signal is at its active level;
# - an isolation signal is an input port, or a net of the parent domain that
#   a flip-flop there drives through buffers and inverters, the last stage of
#   a synchroniser (two flip-flops or more) of an input port;
# - domains without level shifters share their ON voltage.
# A flat UPF (TXE_UPF_FLAT=1, or one whose isolation names its clamps by
# -instance) lists cells by their names in the netlist view, as
# write_verilog spells them, names every clamp input that it isolates, and
# spells a net isolation signal as that view does.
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
    -clamp_value value -isolation_signal value -isolation_sense value -location value -instance value
    -elements value}]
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
  set signal [lindex $signal 0]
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
  set elements {}
  if {[dict exists $options -elements]} {
    set elements [dict get $options -elements]
    if {[llength $elements] == 0} {
      error "set_isolation: -elements names nothing"
    }
    if {[llength $instances] > 0} {
      error "set_isolation: -elements and -instance together are not understood"
    }
  }
  dict set ::upf(isolations) $name [dict create domain $domain supply $supply clamp $clamp \
    signal $signal sense $sense cells {} instances $instances elements $elements]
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
set netlist_nets {}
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
    if {[regexp {^(input|output|inout|wire)\s+(\[[^]]*\]\s*)?(\\\S+|[^\s,]+)$} $statement -> kind range token]} {
      set text $token
      if {[string index $token 0] eq "\\"} {
        set text [string range $token 1 end]
        append token " "
      }
      dict set netlist_nets $token $text
      continue
    }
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
  if {$region eq "inside"} {
    set region_domain $name
  }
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
  # Spare cells come from the flow (flow/spares.tcl), not from an RTL
  # instance that -elements could name: as in the flow's domain assignment,
  # a group named spare_tx* belongs to the domain inside the region, every
  # other group to the scope's
  if {[string match "spare_*" $name]} {
    return [expr {[string match "spare_tx*" $name] && [info exists ::region_domain] ? $::region_domain : $::scope_domain}]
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
set spare_cells {}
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
  if {!$flat && [string match "spare_*" $name]} {
    dict incr spare_cells $domain
  }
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

# Synthesised netlist. The flat database has lost the ports of u_tx, so the
# outputs that -elements names, and the output that each clamp isolates,
# are read from the netlist that the database was built from.
set synth_text ""
set synth_modules {}

proc synth_read {} {
  if {$::synth_text ne ""} {
    return
  }
  set file [expr {[info exists ::env(TXE_NETLIST)] && $::env(TXE_NETLIST) ne "" ? $::env(TXE_NETLIST) : "[file dirname $::env(TXE_ODB)]/1_2_yosys.v"}]
  if {![file readable $file]} {
    fail_run "-elements partitions outputs, which needs the synthesised netlist (TXE_NETLIST); $file is not readable"
  }
  set channel [open $file]
  set ::synth_text [regsub -all {\(\*[^*]*\*\)} [read $channel] {}]
  close $channel
  set ::synth_file [file tail $file]
  foreach {match name} [regexp -all -indices -inline {(?:^|\n)module\s+(\\\S+|[A-Za-z_][\w$]*)} $::synth_text] {
    set start [lindex $match 1]
    set end [string first "\nendmodule" $::synth_text $start]
    set text [string range $::synth_text {*}$name]
    dict set ::synth_modules [string trimleft $text \\] [list $start $end]
  }
  set text [synth_module $::upf(top)]
  set ::synth_top [list $text [lindex [synth_declarations $text] 0]]
}

proc synth_module {name} {
  if {![dict exists $::synth_modules $name]} {
    fail_run "$::synth_file has no module $name"
  }
  return [string range $::synth_text {*}[dict get $::synth_modules $name]]
}

proc bit_names {name high low} {
  set bits {}
  set step [expr {$high >= $low ? -1 : 1}]
  for {set bit $high} {$bit != $low + $step} {incr bit $step} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Bits of each vector, and direction and bits of each port, most
# significant first
proc synth_declarations {text} {
  set widths {}
  set ports {}
  foreach {match kind high low name} [regexp -all -inline {\n\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*;} $text] {
    set name [string trimleft $name \\]
    set bits [list $name]
    if {$high ne ""} {
      set bits [bit_names $name $high $low]
      dict set widths $name $bits
    }
    if {$kind ne "wire"} {
      dict set ports $name [list $kind $bits]
    }
  }
  return [list $widths $ports]
}

# One instance of a module: its cell or module and its connections
proc synth_instance {text instance} {
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $instance]} {
    set quoted [string map {$ \\$} $instance]
    if {![regexp -indices "\[;\\s\]$quoted\\s*\\(" $text at]} {
      return ""
    }
    set at [lindex $at 0]
  } else {
    set at [string first "\\$instance " $text]
    if {$at < 0} {
      return ""
    }
  }
  set start [expr {[string last ";" $text $at] + 1}]
  set statement [string trim [string range $text $start [expr {[string first ";" $text $at] - 1}]]]
  if {![regexp {^(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$} $statement -> master name body]} {
    fail_run "$::synth_file: instance $instance not understood"
  }
  set tokens [regexp -all -inline {\\\S+|[A-Za-z_][\w$]*|\[\d+(?::\d+)?\]|\d+'[bodhBODH][0-9a-fA-FxXzZ_]+|[{}(),.]} $body]
  if {[join $tokens ""] ne [regsub -all {\s} $body {}]} {
    fail_run "$::synth_file: connections of $instance not understood"
  }
  set connections {}
  set index 0
  while {$index < [llength $tokens]} {
    if {[lindex $tokens $index] ne "." || [lindex $tokens $index+2] ne "("} {
      fail_run "$::synth_file: connections of $instance not understood"
    }
    set pin [lindex $tokens $index+1]
    set close [lsearch -exact -start $index+3 $tokens ")"]
    if {$close < 0} {
      fail_run "$::synth_file: connections of $instance not understood"
    }
    dict set connections $pin [lrange $tokens $index+3 $close-1]
    set index [expr {$close + 2}]
  }
  return [list [string trimleft $master \\] $connections]
}

# Bits of a connection, most significant first; a constant bit is ""
proc synth_bits {tokens widths} {
  set ::synth_at 0
  set bits [expr {[llength $tokens] == 0 ? {} : [synth_item $tokens $widths]}]
  if {$::synth_at != [llength $tokens]} {
    fail_run "$::synth_file: connection {[join $tokens]} not understood"
  }
  return $bits
}

proc synth_item {tokens widths} {
  set token [lindex $tokens $::synth_at]
  incr ::synth_at
  if {$token eq "\{"} {
    set bits {}
    while {1} {
      lappend bits {*}[synth_item $tokens $widths]
      set next [lindex $tokens $::synth_at]
      incr ::synth_at
      if {$next eq "\}"} {
        return $bits
      }
      if {$next ne ","} {
        fail_run "$::synth_file: connection {[join $tokens]} not understood"
      }
    }
  }
  if {[regexp {^(\d+)'} $token -> width]} {
    return [lrepeat $width ""]
  }
  if {[string index $token 0] eq "\\"} {
    return [list [string range $token 1 end]]
  }
  if {![regexp {^[A-Za-z_]} $token]} {
    fail_run "$::synth_file: connection {[join $tokens]} not understood"
  }
  if {[regexp {^\[(\d+)(?::(\d+))?\]$} [lindex $tokens $::synth_at] -> high low]} {
    incr ::synth_at
    if {$low eq ""} {
      return [list "$token\[$high\]"]
    }
    return [bit_names $token $high $low]
  }
  if {[dict exists $widths $token]} {
    return [dict get $widths $token]
  }
  return [list $token]
}

# A top-level instance: its module, its ports, and the top-level net on
# each bit of each port
proc synth_child {instance} {
  if {[info exists ::synth_child($instance)]} {
    return $::synth_child($instance)
  }
  synth_read
  lassign $::synth_top top_text top_widths
  set found [synth_instance $top_text $instance]
  if {$found eq ""} {
    return ""
  }
  lassign $found module connections
  set text [synth_module $module]
  lassign [synth_declarations $text] widths ports
  set nets {}
  dict for {pin tokens} $connections {
    if {![dict exists $ports $pin]} {
      fail_run "$::synth_file: $instance has no port $pin"
    }
    set port_bits [lindex [dict get $ports $pin] 1]
    set bits [synth_bits $tokens $top_widths]
    if {[llength $bits] == 0} {
      set bits [lrepeat [llength $port_bits] ""]
    }
    if {[llength $bits] != [llength $port_bits]} {
      fail_run "$::synth_file: $instance/$pin has [llength $port_bits] bits and [llength $bits] connected"
    }
    foreach port_bit $port_bits bit $bits {
      dict set nets $port_bit $bit
    }
  }
  set ::synth_child($instance) [list $module $text $widths $ports $nets]
  return $::synth_child($instance)
}

# Output bits of a domain's instances, each with the top-level net on it
proc synth_outputs {instances} {
  set outputs {}
  foreach instance $instances {
    if {[string first / $instance] >= 0 || [regexp {[*?]} $instance]} {
      fail_run "-elements partitions the outputs of $instance, and this check reads those of top-level instances only"
    }
    set child [synth_child $instance]
    if {$child eq ""} {
      fault "$::synth_file: $::upf(top) has no instance $instance"
      continue
    }
    lassign $child module text widths ports nets
    dict for {port data} $ports {
      lassign $data kind bits
      if {$kind ne "output"} {
        continue
      }
      foreach bit $bits {
        dict set outputs "$instance/$bit" [expr {[dict exists $nets $bit] ? [dict get $nets $bit] : ""}]
      }
    }
  }
  return $outputs
}

# The top-level net that a clamp's input reads in the netlist, or "" with
# the reason in ::miss
proc synth_clamp_net {clamp pin} {
  set path [string map {\\ {}} $clamp]
  set slash [string first / $path]
  set owner [expr {$slash < 0 ? "" : [string range $path 0 $slash-1]}]
  set local [string range $path $slash+1 end]
  if {[string first / $local] >= 0} {
    set ::miss "it sits more than one level below the top"
    return ""
  }
  if {$owner eq ""} {
    lassign $::synth_top text widths
  } elseif {[synth_child $owner] eq ""} {
    set ::miss "the netlist has no instance $owner"
    return ""
  } else {
    lassign [synth_child $owner] module text widths ports nets
  }
  set found [synth_instance $text $local]
  if {$found eq ""} {
    set ::miss "the netlist has no such cell"
    return ""
  }
  set connections [lindex $found 1]
  if {![dict exists $connections $pin]} {
    set ::miss "its $pin is not connected in the netlist"
    return ""
  }
  set bits [synth_bits [dict get $connections $pin] $widths]
  if {[llength $bits] != 1} {
    set ::miss "its $pin is not one bit in the netlist"
    return ""
  }
  set bit [lindex $bits 0]
  if {$owner eq ""} {
    return $bit
  }
  if {![dict exists $nets $bit]} {
    set ::miss "it reads $bit inside $owner, which is no port of $owner"
    return ""
  }
  return [dict get $nets $bit]
}

# Tracing through the database

proc flip_flop {inst} {
  return [regexp {^(DFF|SDF)\w*_ASAP7} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc first_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc inverting {iterm} {
  return [expr {[string match "INV*" [[[$iterm getInst] getMaster] getName]] || [string match "QN*" [[$iterm getMTerm] getName]]}]
}

proc signal_lookup {signal} {
  if {$::flat} {
    if {![dict exists $::netlist_nets $signal]} {
      return NULL
    }
    set signal [dict get $::netlist_nets $signal]
  }
  set net [$::block findNet $signal]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $signal]]
  }
  return $net
}

# The net of an isolation signal, or "" after a fault. It is an input port,
# or a net of the parent domain that a flip-flop there drives through
# buffers and inverters, the last stage of a synchroniser of an input port.
proc isolation_net {name signal parent} {
  set port [$::block findBTerm $signal]
  if {$port ne "NULL"} {
    if {[$port getIoType] ne "INPUT"} {
      fault "isolation $name: the isolation signal $signal is an [string tolower [$port getIoType]] port, not an input"
      return ""
    }
    set ::signal_text($name) "the input port $signal"
    return [$port getNet]
  }
  set signal_net [signal_lookup $signal]
  if {$signal_net eq "NULL"} {
    fault "isolation $name: the isolation signal $signal is neither an input port nor a net of the design"
    return ""
  }

  # Back to the flip-flop that drives it
  set iterm [driver_of $signal_net]
  set inversions 0
  set cells 0
  while {$iterm ne "" && [buffer_like [$iterm getInst]] && [incr cells] < 64} {
    incr inversions [inverting $iterm]
    set input [first_input [$iterm getInst]]
    set iterm [expr {$input eq "" || [$input getNet] eq "NULL" ? "" : [driver_of [$input getNet]]}]
  }
  if {$iterm eq "" || ![flip_flop [$iterm getInst]]} {
    set what [expr {$iterm eq "" ? "nothing" : "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"}]
    fault "isolation $name: the isolation signal $signal is driven by $what, not by a flip-flop through buffers and inverters"
    return ""
  }
  set last [$iterm getInst]
  incr inversions [inverting $iterm]

  # Its data back to an input port, through the synchroniser's other stages
  set stages {}
  set inst $last
  while {1} {
    if {[lsearch -exact $stages [$inst getName]] >= 0 || [llength $stages] > 8} {
      fault "isolation $name: the isolation signal $signal comes from a loop of flip-flops, not a synchroniser"
      return ""
    }
    lappend stages [$inst getName]
    if {$::home([$inst getName]) ne $parent} {
      fault "isolation $name: [$inst getName], which drives the isolation signal $signal, is not in the parent domain $parent ([place_of $inst])"
    }
    set data [$inst findITerm D]
    set net [expr {$data eq "NULL" ? "NULL" : [$data getNet]}]
    set source ""
    while {$net ne "NULL" && [incr cells] < 128} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set source [$bterm getName]
        }
      }
      if {$source ne ""} {
        break
      }
      set iterm [driver_of $net]
      if {$iterm eq "" || !([buffer_like [$iterm getInst]] || [flip_flop [$iterm getInst]])} {
        break
      }
      incr inversions [inverting $iterm]
      if {[flip_flop [$iterm getInst]]} {
        break
      }
      set input [first_input [$iterm getInst]]
      set net [expr {$input eq "" ? "NULL" : [$input getNet]}]
    }
    if {$source ne ""} {
      break
    }
    if {$net eq "NULL" || $iterm eq "" || ![flip_flop [$iterm getInst]]} {
      set what [expr {$net eq "NULL" ? "an open input" : $iterm eq "" ? "the undriven net [$net getName]" : "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"}]
      fault "isolation $name: the isolation signal $signal is not the last stage of a synchroniser of an input port ($what on the data path of [$inst getName])"
      return ""
    }
    set inst [$iterm getInst]
  }
  if {[llength $stages] < 2} {
    fault "isolation $name: the isolation signal $signal is one flip-flop ([$last getName]) after the port $source, not a synchroniser"
    return ""
  }
  set polarity [expr {$inversions % 2 ? "inverted" : "same polarity"}]
  set ::signal_text($name) "$signal, from [$last getName], the last of [llength $stages] flip-flops after the input port $source ($polarity)"
  return $signal_net
}

# Isolation: by domain, the nets that leave it and the clamp inputs that
# read them, each clamp input given to one strategy; then each strategy's
# clamps and their enables, traced back through buffers and inverters to
# the strategy's signal
set isolation_summary {}
set strategies_of {}
dict for {name strategy} $upf(isolations) {
  dict lappend strategies_of [dict get $strategy domain] $name
}
dict for {domain names} $strategies_of {
  set masters {}
  foreach name $names {
    foreach master [dict get $upf(isolations) $name cells] {
      if {[[ord::get_db] findMaster $master] eq "NULL"} {
        fault "isolation $name: cell $master is not in the libraries"
      }
      lappend masters $master
    }
  }

  # Nets that leave the domain, and the clamp inputs that read them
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
        fault "isolation of $domain: [$inst getName] drives the port [$bterm getName] unclamped"
        set leaves 1
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || $home([[$load getInst] getName]) eq $domain} {
          continue
        }
        set leaves 1
        set clamp [$load getInst]
        if {[[$clamp getMaster] getName] ni $masters} {
          fault "isolation of $domain: [$net getName] leaves $domain unclamped into [$clamp getName]/[[$load getMTerm] getName] ([[$clamp getMaster] getName])"
          continue
        }
        dict set clamps [list [$clamp getName] [[$load getMTerm] getName]] [$net getName]
      }
      incr outputs $leaves
    }
  }
  set data_pins {}
  foreach key [dict keys $clamps] {
    dict lappend data_pins {*}$key
  }
  if {$flat} {
    set parent $scope_domain
  } else {
    set parent [upf_domain [join [lrange [split [lindex [dict get $upf(domains) $domain elements] 0] /] 0 end-1] /]]
  }

  # Each clamp input to its strategy. A flat UPF names clamp inputs by
  # -instance; a hierarchical one names the domain's outputs by -elements,
  # and a strategy without -elements takes every output.
  set assigned {}
  set covers {}
  if {$flat} {
    set named {}
    foreach name $names {
      if {[llength [dict get $upf(isolations) $name instances]] == 0} {
        fault "isolation $name: a flat UPF names its clamps by -instance, and this strategy names none"
      }
      foreach pair [dict get $upf(isolations) $name instances] {
        lassign $pair element pin
        set cell [flat_cell $element]
        if {$cell eq ""} {
          fault "isolation $name: -instance $::miss"
          continue
        }
        set key [list $cell $pin]
        if {[dict exists $named $key] && $name in [dict get $named $key]} {
          fault "isolation $name: -instance names $cell/$pin twice"
          continue
        }
        dict lappend named $key $name
        if {![dict exists $clamps $key]} {
          fault "isolation $name: -instance names $cell/$pin, which reads no net that leaves $domain"
        }
      }
    }
    dict for {key net} $clamps {
      lassign $key clamp_name pin
      set owners [expr {[dict exists $named $key] ? [dict get $named $key] : {}}]
      if {[llength $owners] == 0} {
        fault "isolation of $domain: $net leaves $domain into $clamp_name/$pin, but -instance does not name it"
      } elseif {[llength $owners] > 1} {
        fault "isolation of $domain: $clamp_name/$pin is named by [join $owners { and }]"
      } else {
        dict lappend assigned [lindex $owners 0] $key
      }
    }
  } elseif {[llength $names] == 1 && [llength [dict get $upf(isolations) [lindex $names 0] elements]] == 0} {
    dict set assigned [lindex $names 0] [dict keys $clamps]
  } else {
    set outputs_of [synth_outputs [dict get $upf(domains) $domain elements]]
    set owner_of {}
    dict for {output net} $outputs_of {
      dict set owner_of $output {}
    }
    foreach name $names {
      set elements [dict get $upf(isolations) $name elements]
      if {[llength $elements] == 0} {
        set elements [dict get $upf(domains) $domain elements]
      }
      foreach element $elements {
        set matched 0
        dict for {output net} $outputs_of {
          set port [regsub {\[\d+\]$} $output {}]
          if {$output eq $element || $port eq $element || [string equal -length [string length "$element/"] "$element/" $output]} {
            dict lappend owner_of $output $name
            dict lappend covers $name $output
            incr matched
          }
        }
        if {$matched == 0} {
          fault "isolation $name: element $element is not an output of $domain in $synth_file"
        }
      }
    }
    set ports {}
    dict for {output owners} $owner_of {
      dict lappend ports [list [regsub {\[\d+\]$} $output {}] $owners] $output
    }
    dict for {key bits} $ports {
      lassign $key port owners
      set width [expr {[llength $bits] > 1 ? " ([llength $bits] bits)" : ""}]
      if {[llength $owners] == 0} {
        fault "isolation of $domain: $port$width is covered by no strategy"
      } elseif {[llength $owners] > 1} {
        fault "isolation of $domain: $port$width is covered by [join $owners { and }]"
      }
    }
    set output_of_net {}
    dict for {output net} $outputs_of {
      if {$net ne ""} {
        dict set output_of_net $net $output
      }
    }
    dict for {key net} $clamps {
      lassign $key clamp_name pin
      set top_net [synth_clamp_net $clamp_name $pin]
      if {$top_net eq ""} {
        fault "isolation of $domain: clamp $clamp_name/$pin reads $net, and $synth_file does not show which output it isolates: $::miss"
        continue
      }
      if {![dict exists $output_of_net $top_net]} {
        fault "isolation of $domain: clamp $clamp_name/$pin reads $top_net in $synth_file, which is no output of $domain"
        continue
      }
      set owners [dict get $owner_of [dict get $output_of_net $top_net]]
      if {[llength $owners] == 1} {
        dict lappend assigned [lindex $owners 0] $key
      }
    }
  }
  lappend isolation_summary "isolation of $domain: $outputs nets leave it into [dict size $clamps] clamp inputs; strategies [join $names {, }]"

  # Each strategy's clamps
  foreach name $names {
    set strategy [dict get $upf(isolations) $name]
    set signal [dict get $strategy signal]
    set active [expr {[dict get $strategy sense] eq "high"}]
    set supply [dict get $upf(sets) [dict get $strategy supply]]
    set supply_nets [list [dict get $supply power] [dict get $supply ground]]
    set signal_net [isolation_net $name $signal $parent]
    set own {}
    if {[dict exists $assigned $name]} {
      foreach key [dict get $assigned $name] {
        dict lappend own [lindex $key 0] [lindex $key 1]
      }
    }
    set chains {}
    set chain_cells {}
    dict for {clamp_name pins} $own {
      set clamp [$block findInst $clamp_name]
      set master [[$clamp getMaster] getName]
      if {$master ni [dict get $strategy cells]} {
        fault "isolation $name: clamp $clamp_name is a $master, which no use_interface_cell names for $name"
      }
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
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni [dict get $data_pins $clamp_name]} {
          lappend enables $iterm
        }
      }
      if {[llength $enables] != 1} {
        fault "isolation $name: clamp $clamp_name has [llength $enables] inputs besides its data input [join [dict get $data_pins $clamp_name] ,]"
        continue
      }
      if {$signal_net eq ""} {
        continue
      }

      # Trace the enable back to the signal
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
        if {$net eq $signal_net} {
          set reached 1
          break
        }
        set driver [driver_of $net]
        if {$driver eq "" || ![buffer_like [$driver getInst]]} {
          set what [expr {$driver eq "" ? "the net [$net getName] (ports: [join [lmap b [$net getBTerms] {$b getName}] ,])" : "[[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"}]
          fault "isolation $name: the enable of $clamp_name comes from $what, not from the isolation signal $signal through buffers"
          break
        }
        set driver [$driver getInst]
        set driver_master [[$driver getMaster] getName]
        set chain [linsert $chain 0 [regsub {_ASAP7_75t_\w+$} $driver_master {}]]
        if {[string match "INV*" $driver_master]} {
          incr inversions
        }
        if {$home([$driver getName]) ne $parent} {
          fault "isolation $name: [$driver getName] on the enable of $clamp_name is not in $parent ([place_of $driver])"
        }
        dict set chain_cells [$driver getName] $driver_master
        set iterm [first_input $driver]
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
    } elseif {[dict size $own] == 0} {
      fault "isolation $name: no clamp of the design falls to it"
    }
    set masters_seen [lsort -unique [lmap clamp [dict keys $own] {[[$block findInst $clamp] getMaster] getName}]]
    set buffers 0
    set inverters 0
    dict for {cell master} $chain_cells {
      if {[string match "INV*" $master]} {
        incr inverters
      } else {
        incr buffers
      }
    }
    set prefix [lindex [dict keys $own] 0]
    foreach clamp_name [dict keys $own] {
      while {![string equal -length [string length $prefix] $prefix $clamp_name]} {
        set prefix [string range $prefix 0 end-1]
      }
    }
    lappend isolation_summary "isolation $name: [dict size $own] clamps ([join $masters_seen ,], named $prefix*) in $parent, clamp value [dict get $strategy clamp], enable $signal active [dict get $strategy sense]"
    if {[info exists signal_text($name)]} {
      lappend isolation_summary "  signal: $signal_text($name)"
    }
    if {[dict exists $covers $name]} {
      set ports [lsort -unique [lmap output [dict get $covers $name] {regsub {\[\d+\]$} $output {}}]]
      lappend isolation_summary "  covers [llength [dict get $covers $name]] output bits: [join $ports {, }]"
    }
    lappend isolation_summary "  enables reach $signal through $buffers buffers and $inverters inverters (distinct cells); paths from the signal:"
    dict for {chain count} $chains {
      lappend isolation_summary "    $chain: $count clamps"
    }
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
  if {[dict exists $spare_cells $name]} {
    puts "    [dict get $spare_cells $name] of them spare cells, by their group's name"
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
