# PARTITION INPUTS
# Worst slew at a data input of any partition, in ns, at the slow corner.
# The partition views hold these pins to VIEW_INPUT_MAX_TRANSITION.
proc partition_input_slew {} {
  set worst 0.0
  foreach inst [macros_of corr_link] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
  }
  return $worst
}
