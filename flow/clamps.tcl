# The clamps are the isolation cells that upf/txe.upf names (AND2x2 at RVT),
# so timing repair may not resize or swap them: run iso3's repair after the
# clock tree swapped one to SLVT, and the UPF check failed on every later
# database. They are held (dont touch) for setup repair only, since
# repair_design and hold repair insert buffers at their pins, which a dont
# touch instance forbids (RSZ-3006).
proc txe_clamps {} {
  set clamps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "u_aon/u_clamp_*" [$inst getName]]} {
      lappend clamps $inst
    }
  }
  if {[llength $clamps] == 0} {
    error "clamps: no clamp cell (u_aon/u_clamp_*) in the database"
  }
  return $clamps
}

# Runs a setup repair command with the clamps held, and fails if a clamp
# changed all the same
proc txe_with_clamps_held {command} {
  set clamps [txe_clamps]
  set masters [lmap clamp $clamps {[$clamp getMaster] getName}]
  foreach clamp $clamps {
    $clamp setDoNotTouch 1
  }
  uplevel 1 $command
  foreach clamp $clamps master $masters {
    $clamp setDoNotTouch 0
    if {[[$clamp getMaster] getName] ne $master} {
      error "clamps: setup repair changed [$clamp getName] from $master"
    }
  }
}
