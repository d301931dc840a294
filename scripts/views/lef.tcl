# Abstract view: pins, supply pins and every used layer obstructed
source [file join [file dirname [info script]] session.tcl]

views_read_db lef
write_abstract_lef -bloat_occupied_layers [views_path txe.lef]
