# Shapes of ECO 2 for its picture (openroad): every wire segment of the
# changed nets (TXE_ECO2_CHANGED) and the box of every spare in use, in
# database units, into TXE_ECO2_SHAPES
read_db $::env(TXE_ODB)
set block [ord::get_db_block]
set out [open $::env(TXE_ECO2_SHAPES) w]

set file [open $::env(TXE_ECO2_CHANGED)]
set names [split [string trim [read $file]] "\n"]
close $file
set segments 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco2_shapes: no net $name"
  }
  if {[string match "spare_*_tie*" $name] || [$net getWire] eq "NULL"} {
    continue
  }
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {![$shape isVia]} {
        puts $out "wire [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        incr segments
      }
    }
  }
}
set cells 0
foreach inst [$block getInsts] {
  if {[string match "spare_*" [$inst getName]] && ![string match "spare_*_tie*" [$inst getName]]} {
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getITermCount] > 1} {
        set used 1
      }
    }
    if {$used} {
      set box [$inst getBBox]
      puts $out "cell [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      incr cells
    }
  }
}
close $out
puts "eco2_shapes: $segments wire segments of [llength $names] changed nets, $cells spares in use"
if {$segments == 0 || $cells == 0} {
  error "eco2_shapes: nothing to draw"
}
