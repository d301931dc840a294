# Release 1.1's slew repeaters, each repeater's loads then connected in name order
source [file join $::env(TXE_ROOT) flow slew_repeaters.tcl]

# Release 1.1's procedure sorts a repeater's loads by their object handles,
# which are memory addresses, and connects them in that order; the order of a
# net's pins then differs from run to run, and so does all that follows.
rename txe_add_slew_repeaters txe_add_slew_repeaters_release_1_1

proc txe_iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc txe_add_slew_repeaters {far} {
  set added [txe_add_slew_repeaters_release_1_1 $far]
  foreach buffer $added {
    set net [[$buffer findITerm Y] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [list [txe_iterm_name $iterm] $iterm]
      }
    }
    foreach entry $loads {
      [lindex $entry 1] disconnect
    }
    foreach entry [lsort -index 0 $loads] {
      [lindex $entry 1] connect $net
    }
  }
  return $added
}
