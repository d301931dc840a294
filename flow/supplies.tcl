# Supply pins: VSS everywhere, VDD_TX for every cell in the TX region
# (taps, fill and frame buffers too), VDD elsewhere. Connected by location,
# since add_global_connection -region leaves cells on the first rule's net.
source $::env(TXE_FLOW)/plan.tcl

proc txe_supply_net {name type} {
  set block [txe_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  $net setSpecial
  $net setSigType $type
  return $net
}

proc txe_connect_supplies {} {
  set block [txe_block]
  set vdd [txe_supply_net VDD POWER]
  set vdd_tx [txe_supply_net VDD_TX POWER]
  set vss [txe_supply_net VSS GROUND]

  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
  global_connect

  set region [lindex [[[txe_block] findRegion TX] getBoundaries] 0]
  set moved 0
  set inside 0
  foreach inst [$block getInsts] {
    set pin [$inst findITerm VDD]
    if {$pin eq "NULL" || ![$inst isPlaced]} {
      continue
    }
    set bounds [$inst getBBox]
    set x [expr {([$bounds xMin] + [$bounds xMax]) / 2}]
    set y [expr {([$bounds yMin] + [$bounds yMax]) / 2}]
    set in_region [expr {$x > [$region xMin] && $x < [$region xMax] && $y > [$region yMin] && $y < [$region yMax]}]
    set wanted [expr {$in_region ? $vdd_tx : $vdd}]
    if {[$pin getNet] ne $wanted} {
      $pin disconnect
      $pin connect $wanted
      incr moved
    }
    if {$wanted eq $vdd_tx} {
      incr inside
    }
  }
  utl::report "Supplies: $inside cells on VDD_TX, $moved reconnected"

  # The flow's later global_connect (final report) would put every VDD pin
  # back on VDD, so only the ground rule is kept. Cells added later get
  # their power pin here, in the hook after the step that adds them.
  clear_global_connect
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
}

txe_connect_supplies
