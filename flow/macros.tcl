# Macros: the bank row along the north edge and the frame buffers in the TX
# region, each found by its master and ordered by name
source $::env(TXE_FLOW)/plan.tcl

proc txe_instances_of {master_name} {
  set found {}
  foreach inst [[txe_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Generator banks: slot b takes bank b, so every slice sits under its bank
set banks [txe_instances_of $::txe_bank_master]
if {[llength $banks] != 9} {
  error "expected 9 generator banks, found [llength $banks]"
}
lassign [txe_bank_slots] slots channels row_end
set bank_y [txe_bank_y]
foreach name $banks slot $slots {
  lassign $slot x orientation
  place_macro -macro_name $name -location [list $x $bank_y] -orientation $orientation
}

# Frame buffers: flush with the south edge, pins facing one channel
set buffers [txe_instances_of $::txe_fb_master]
if {[llength $buffers] != 2} {
  error "expected 2 frame buffers, found [llength $buffers]"
}
lassign [txe_tx_region] tx_llx tx_lly tx_urx tx_ury
lassign [txe_master_size $::txe_fb_master] fb_width fb_height
set fb_x [txe_snap_up [expr {$tx_llx + $::txe_framer_um}] 0.054]
place_macro -macro_name [lindex $buffers 0] -location [list $fb_x $tx_lly] -orientation MY
set fb_x [txe_snap_up [expr {$fb_x + $fb_width + $::txe_fb_channel_um}] 0.054]
place_macro -macro_name [lindex $buffers 1] -location [list $fb_x $tx_lly] -orientation R0

foreach name [concat $banks $buffers] {
  [[txe_block] findInst $name] setPlacementStatus FIRM
}
