# CORNER WIRE ESTIMATES
# Sign-off extracts with the kit's nominal rules and times the slow corner
# with 12% more wire capacitance and the fast corner with 12% less. The
# platform's estimates are nominal at every corner, which left the top's
# register file read paths 0.5 ns better at the flow's final report than at
# sign-off. The platform's layer and wire capacitances are set again here,
# scaled for each corner; resistances stay. Call after read_constraints,
# which sources the platform's values.
proc scale_corner_rc {} {
  set file [open $::env(PLATFORM_DIR)/setRC.tcl]
  set lines [split [read $file] "\n"]
  close $file
  set scaled 0
  foreach {corner factor} {slow 1.12 fast 0.88} {
    foreach line $lines {
      set line [string trim $line]
      if {$line eq "" || [string index $line 0] eq "#"} {
        continue
      }
      if {![regexp {^set_(layer|wire)_rc\s} $line]} {
        error "unread line in setRC.tcl: $line"
      }
      if {![regexp {\-capacitance\s+(\S+)} $line -> capacitance]} {
        continue
      }
      regsub {\-capacitance\s+\S+} $line "-capacitance [expr {$capacitance * $factor}]" command
      eval $command -corner $corner
      incr scaled
    }
  }
  if {$scaled == 0} {
    error "setRC.tcl set no capacitance"
  }
  puts "Wire capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one ($scaled settings)."
}
