read_db $::env(SPOIL_FROM)
set block [ord::get_db_block]

proc next_flop {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return $inst
    }
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} {
      set found [next_flop [[$inst getFirstOutput] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# CHAIN 1
# An inverter between the port buffer and scan_out[1].
set port [$block findBTerm "scan_out\[1\]"]
set net [$port getNet]
set inverted [odb::dbNet_create $block spoil_scan_out_1]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] spoil_inverter]
[$inverter findITerm A] connect $net
[$inverter findITerm Y] connect $inverted
$port disconnect
$port connect $inverted

# CHAIN 2
# The 101st flop loses its scan input.
set flop [next_flop [[$block findBTerm "scan_in\[2\]"] getNet]]
for {set count 1} {$count < 100} {incr count} {
  set flop [next_flop [[$flop findITerm Q] getNet]]
}
set cut [next_flop [[$flop findITerm Q] getNet]]
puts "Cut chain 2 between [$flop getName] and [$cut getName]."
[$cut findITerm SCD] disconnect

write_db $::env(SPOIL_TO)
