# Floorplan figures and shared procedures for the txe hook scripts

# Standard-cell area of the first full synthesis, which set the outline
set ::txe_first_synthesis_cells_um2 6302.8

# Bank row: nine generator banks flush with the north core edge, in pairs
# whose pin edges face one channel; bank 8 has a channel of its own.
set ::txe_bank_master fakeram7_256x256
set ::txe_fb_master fakeregfile_128x64
set ::txe_channel_um 14.04
set ::txe_macro_halo_um 1.0

# TX region: south band under the bank row, from the west edge to the row's
# end. u_tx (4,564 um2 of cells and 562 um2 of frame buffers at the first
# synthesis) fills about 41% of it. Above it, the default gap of six rows
# between voltage domains, then a band of always-on rows under the banks
# for clamps and bank controls.
set ::txe_domain_gap_rows 6
set ::txe_aon_band_rows 8

# Frame buffers in the TX region: a facing pair past the framer at the west
set ::txe_framer_um 24.0
set ::txe_fb_channel_um 14.04

proc txe_block {} {
  return [ord::get_db_block]
}

proc txe_um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc txe_dbu {um} {
  return [ord::microns_to_dbu $um]
}

proc txe_master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [txe_um [$master getWidth]] [txe_um [$master getHeight]]]
}

proc txe_snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# Core area as the configuration gives it: llx lly urx ury in um
proc txe_core_area {} {
  return $::env(CORE_AREA)
}

# Bank slots from west to east: {x orientation} for banks 0 to 8, and the
# channels as {x_left x_right}
proc txe_bank_slots {} {
  lassign [txe_core_area] core_llx core_lly core_urx core_ury
  lassign [txe_master_size $::txe_bank_master] bank_width bank_height
  set site 0.054
  set x $core_llx
  set slots {}
  set channels {}
  for {set pair 0} {$pair < 4} {incr pair} {
    lappend slots [list $x MY]
    set channel_left [expr {$x + $bank_width}]
    set x [txe_snap_up [expr {$channel_left + $::txe_channel_um}] $site]
    lappend channels [list $channel_left $x]
    lappend slots [list $x R0]
    set x [txe_snap_up [expr {$x + $bank_width}] $site]
  }
  set channel_left $x
  set x [txe_snap_up [expr {$x + $::txe_channel_um}] $site]
  lappend channels [list $channel_left $x]
  lappend slots [list $x R0]
  return [list $slots $channels [expr {$x + $bank_width}]]
}

proc txe_bank_y {} {
  lassign [txe_core_area] core_llx core_lly core_urx core_ury
  lassign [txe_master_size $::txe_bank_master] bank_width bank_height
  return [expr {$core_ury - $bank_height}]
}

# TX region {llx lly urx ury} in um: whole rows from the south core edge
proc txe_tx_region {} {
  lassign [txe_core_area] core_llx core_lly core_urx core_ury
  lassign [txe_bank_slots] slots channels row_end
  set row 0.27
  set top [expr {[txe_bank_y] - $::txe_macro_halo_um - ($::txe_aon_band_rows + $::txe_domain_gap_rows) * $row}]
  set rows [expr {int(floor(($top - $core_lly) / $row + 1e-9))}]
  return [list $core_llx $core_lly [txe_snap_up $row_end 0.054] [expr {$core_lly + $rows * $row}]]
}

# Instances of the switched domain, by hierarchy
proc txe_is_tx {inst} {
  return [string match "u_tx/*" [$inst getName]]
}

proc txe_tx_group {} {
  return [[txe_block] findGroup TX]
}
