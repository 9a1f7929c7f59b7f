source [file dirname [info script]]/../scripts/common.tcl
source [file dirname [info script]]/../scripts/eco_repairs.tcl

# PARTITION INPUTS
# The partition views give each input a scalar setup and hold time, taken
# with a sharp edge at the pin, so sign-off does not see how the edge that
# reaches a partition input slows the gates behind it. A scan chain's
# crossing from u_link0 to u_link1 reached its input with 1.49 ns of slew,
# which its first gate, a hold buffer, turned into 1.28 ns of delay; the flat
# check read that path at -0.236 ns where sign-off read +0.324 ns. Every net
# whose edge at a partition input is slower than LIMIT at the slow corner
# gets a buffer beside its driver, which takes all the net's loads. Runs on
# the timing round's extracted wires; the finish stage reads the timing
# again after the route.
proc buffer_slow_partition_inputs {limit buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set done {}
  set count 0
  foreach inst [macros_of corr_link] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[dict exists $done [$net getName]]} {
        continue
      }
      set slew [get_property [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] slew_max]
      if {$slew <= $limit} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        error "[$net getName] reaches [$inst getName] at $slew ns and has no cell driver"
      }
      set driver_inst [$driver getInst]
      if {[[$driver_inst getMaster] isBlock]} {
        set location [beside_pin $driver_inst $driver 10]
      } else {
        lassign [$driver_inst getLocation] x y
        set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      }
      dict set done [$net getName] 1
      set prefix $::env(ECO_TO)_partition_input
      puts [format "%s: %.3f ns at %s/%s, driven by %s, buffered" [$net getName] $slew \
        [$inst getName] [[$iterm getMTerm] getName] [$driver_inst getName]]
      insert_buffer -buffer_cell $buffer_cell -load_pins [load_pins $net] \
        -buffer_name ${prefix}_buffer_$count -net_name ${prefix}_$count -location $location
      incr count
    }
  }
  return $count
}

set before [start_eco_round]
puts "Buffered [buffer_slow_partition_inputs 0.5 sg13g2_buf_8] nets into the partitions."
finish_eco_round $before
