# Scan flip-flops, run by make synth on the synthesised database: every
# DFFHQN becomes the SDFH of the same drive and threshold voltage. The kit's
# cells differ in pin count, so swapMaster refuses them; each flip-flop is
# rebuilt under its own name instead. Scan enable goes to every SE pin;
# scan_stitch.tcl connects SI by placement.
#
# The flow's canonical SDC names registers one by one, and rebuilt cells
# drop out of it, so the SDC is put back as written for the next stage.
source $::env(TXE_FLOW)/plan.tcl

set results $::env(TXE_RESULTS)
read_db $results/1_synth.odb
set block [txe_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavor}"]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    [$scan_inst findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[string match "DFF*" [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left > 0} {
  error "$left flip-flops without a scan twin"
}
utl::report "Scan swap: $swapped flip-flops now SDFH"

if {$swapped > 0} {
  write_db $results/1_synth.odb
  file copy -force $::env(TXE_SDC) $results/1_synth.sdc
}
