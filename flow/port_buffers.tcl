# Port buffers on outputs that lack one. Every output port that switches is
# driven by a buffer of its own; the scan outputs of the VDD_TX chains were
# driven straight by their clamps (sign-off's port-buffer item on route6).
# For each output port whose driver is not a buffer, a BUFx4 is put between
# the driver and the port, at the port; legalisation and the domain
# assignment then place it (it drives a port, so it stays out of the TX
# region). Ports driven by tie cells are left alone: they do not switch.
source $::env(TXE_FLOW)/plan.tcl

proc txe_buffer_output_ports {} {
  set block [txe_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set added {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "port_buffers: [$bterm getName] has no driver"
    }
    set driver_master [[[$driver getInst] getMaster] getName]
    if {[regexp {^(BUF|TIE)} $driver_master]} {
      continue
    }
    set port [$bterm getName]
    set index [llength $added]
    set inner [odb::dbNet_create $block "port_buffer_net_$index"]
    set buffer [odb::dbInst_create $block $master "port_buffer_$index"]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    $driver disconnect
    $driver connect $inner
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
    utl::report "port buffers: [$buffer getName] after [[$driver getInst] getName] ($driver_master) on $port"
    lappend added $buffer
  }
  utl::report "port buffers: [llength $added] output ports buffered"
  return $added
}

# Port buffers beside their ports. The flow buffers the ports ahead of
# global placement, which then pulls each buffer toward its loads (up to
# 110 um from the register port's pins on route6), so the port's own net,
# driven from outside, was the long one. After global placement every
# buffer that a port alone drives, or that alone drives a port, is put at
# its port; the repair that follows buffers the long net behind it, which
# its own driver now drives.
proc txe_place_port_buffers {} {
  set block [txe_block]
  set core [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] != 1} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {![regexp {^BUF\w*_ASAP7} [[$inst getMaster] getName]]} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set bounds [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [$bounds getDX] / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 - [$bounds getDY] / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$bounds getDX])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$bounds getDY])}]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    incr moved
  }
  utl::report "port buffers: $moved buffers put beside their ports"
}
