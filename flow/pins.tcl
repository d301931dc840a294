# Pins by interface: PCS west, DAC south, echo copy north, register port,
# power controller, reset and test east
source $::env(TXE_FLOW)/plan.tcl

lassign [txe_core_area] core_llx core_lly core_urx core_ury
lassign [txe_tx_region] tx_llx tx_lly tx_urx tx_ury
lassign [txe_bank_slots] slots channels row_end

proc txe_bus {name width} {
  set pins {}
  for {set i 0} {$i < $width} {incr i} {
    lappend pins "$name\[$i\]"
  }
  return $pins
}

proc txe_span {from to} {
  return "[format %.3f $from]-[format %.3f $to]"
}

# PCS: data and valid face the framer in the TX region; ready leaves from
# its clamp in the always-on band above the region
set pcs_inputs [concat pcs_valid [txe_bus pcs_data 65]]
set_io_pin_constraint -pin_names $pcs_inputs -region left:[txe_span [expr {$tx_lly + 2}] [expr {$tx_ury - 2}]] -group -order
set band_y [expr {$tx_ury + ($::txe_domain_gap_rows + $::txe_aon_band_rows / 2) * 0.27}]
place_pin -pin_name pcs_ready -layer M4 -location [list [txe_um [[[txe_block] getDieArea] xMin]] $band_y] -force_to_die_boundary

# Always-on east block: full height east of the TX region, and the whole
# north side east of the bank row
set east_llx [expr {$tx_urx + 2}]
set east_middle [expr {($east_llx + $core_urx) / 2}]

# DAC south, with its clock in the middle of the pair buses
set dac_low [concat [txe_bus dac_sym 20]]
set dac_high {}
for {set i 20} {$i < 40} {incr i} {
  lappend dac_high "dac_sym\[$i\]"
}
set_io_pin_constraint -pin_names $dac_low -region bottom:[txe_span [expr {$east_llx + 4}] [expr {$east_middle - 2}]] -group -order
set_io_pin_constraint -pin_names $dac_high -region bottom:[txe_span [expr {$east_middle + 2}] [expr {$core_urx - 4}]] -group -order
place_pin -pin_name clk_dac -layer M5 -location [list $east_middle 0] -force_to_die_boundary

# Echo copy north, over the east block
set_io_pin_constraint -pin_names [txe_bus echo_sym 40] -region top:[txe_span [expr {$row_end + 6}] [expr {$core_urx - 4}]] -group -order

# Core clock north, into the middle channel of the bank row
lassign [lindex $channels 2] channel_left channel_right
set die_top [txe_um [[[txe_block] getDieArea] yMax]]
place_pin -pin_name clk_core -layer M5 -location [list [expr {($channel_left + $channel_right) / 2}] $die_top] -force_to_die_boundary

# East edge, north to south: register port, its clock, power controller,
# reset and test
set register_pins [concat [txe_bus reg_rdata 32] reg_ack reg_req reg_we [txe_bus reg_addr 12] [txe_bus reg_wdata 32]]
set control_pins [list pmc_iso pmc_tx_rst_n pmc_tx_idle rst_n scan_en scan_mode]
set test_pins [concat [txe_bus scan_in 12] [txe_bus scan_out 12]]
set east_middle_y [expr {($core_lly + $core_ury) / 2}]
set_io_pin_constraint -pin_names $register_pins -region right:[txe_span [expr {$east_middle_y + 2}] [expr {$core_ury - 2}]] -group -order
set_io_pin_constraint -pin_names [concat $control_pins $test_pins] -region right:[txe_span [expr {$core_lly + 2}] [expr {$east_middle_y - 2}]] -group -order
place_pin -pin_name clk_reg -layer M4 -location [list [txe_um [[[txe_block] getDieArea] xMax]] $east_middle_y] -force_to_die_boundary

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
