# Cell table of one database under the functional constraints, for the unit map
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] constraints.tcl]
source [file join [file dirname [info script]] cells.tcl]
