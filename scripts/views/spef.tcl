# Parasitics view of the routed database, for each corner
source [file join [file dirname [info script]] session.tcl]

set step spef
set rules [views_env $step RCX_RULES]
set corners [views_env $step TXE_VIEW_CORNERS]
views_read_db $step

# Via resistances are those that the flow set in the database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
set raw [views_path check/txe_raw.spef]
file delete $raw
write_spef $raw
if {![file exists $raw]} {
  views_fail $step "extraction found no routed net in $::env(TXE_VIEW_DB)"
}

set channel [open $raw]
set text [read $channel]
close $channel
set nets [regexp -all {\n\*D_NET } $text]
if {$nets == 0} {
  views_fail $step "extraction found no routed net in $::env(TXE_VIEW_DB)"
}

# Flat names hold slashes, which the divider '|' leaves as part of a name
if {[regsub {\n\*DIVIDER /\n} $text "\n*DIVIDER |\n" text] != 1} {
  views_fail $step "$raw has no divider '/'"
}

# The kit has one rule set, so every corner gets the same extraction
foreach corner $corners {
  set channel [open [views_path txe_$corner.spef] w]
  puts -nonewline $channel $text
  close $channel
}
puts "$step: $nets nets, written for [join $corners {, }]"
