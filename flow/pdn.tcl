# Power grid: VDD over the always-on part, VDD_TX over the TX region, VSS
# throughout. M1/M2 rails, M5/M6 straps, M8/M9 mesh under the bumps, joined
# to M6 by narrow M7 straps, since M6 and M8 both run east-west.
source $::env(TXE_FLOW)/plan.tcl

set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name TX -region TX -power VDD_TX -ground VSS

# The same grid in both domains. pdngen's default via arrays break the
# deck's spacing between M6 and M7 and between M8 and M9, so both
# connections get a cut pitch.
foreach {grid domain} {core_grid CORE tx_grid TX} {
  define_pdn_grid -name $grid -voltage_domains $domain -pins M9
  add_pdn_stripe -grid $grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid $grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
  add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 0.544 -pitch 12.5 -offset 2.0
  add_pdn_stripe -grid $grid -layer M8 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 2.0
  add_pdn_stripe -grid $grid -layer M9 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 2.0
  add_pdn_connect -grid $grid -layers {M1 M2}
  add_pdn_connect -grid $grid -layers {M2 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $grid -layers {M7 M8}
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
}

# Banks and frame buffers: their M4 supply pins meet the M5 straps above
define_pdn_grid -name bank_grid -voltage_domains CORE -macro -cells $::txe_bank_master -halo {1 1 1 1}
add_pdn_connect -grid bank_grid -layers {M4 M5}
define_pdn_grid -name frame_buffer_grid -voltage_domains TX -macro -cells $::txe_fb_master -halo {1 1 1 1}
add_pdn_connect -grid frame_buffer_grid -layers {M4 M5}
