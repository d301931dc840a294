# Reading of a flat netlist as write_verilog writes it: the top module's
# ports by bit, and each instance's master and pin connections

proc views_verilog_name {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} {
    set text [string range $text 1 end]
  }
  return $text
}

# Returns a dict: module, ports {bit direction}, instances {name {master
# pins}}, where pins is {pin net}
proc views_read_verilog {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  regsub -all {//[^\n]*} $text {} text

  set ports {}
  set instances {}
  set module ""
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {$statement eq "" || [regexp {^(wire|assign|endmodule)\M} $statement]} {
      continue
    }
    if {[regexp {^module\s+(\S+)} $statement -> name]} {
      set module $name
      continue
    }
    if {[regexp {^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)$} $statement -> direction msb lsb names]} {
      foreach name [split $names ","] {
        set name [views_verilog_name $name]
        if {$msb eq ""} {
          dict set ports $name $direction
          continue
        }
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
          dict set ports "$name\[$bit\]" $direction
        }
      }
      continue
    }
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master name body]} {
      error "unparsed statement: [string range $statement 0 120]"
    }
    set pins {}
    foreach {all pin net} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
      dict set pins $pin [views_verilog_name $net]
    }
    dict set instances [views_verilog_name $name] [list $master $pins]
  }
  return [dict create module $module ports $ports instances $instances]
}
