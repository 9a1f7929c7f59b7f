# ANTENNA REPAIR AT GLOBAL ROUTE
# The incremental route of the nets that the repair changes can abort in the
# 3D maze (GRT-0183, heap underflow), with the diodes already placed. Every
# net is then routed again from scratch and the repair is repeated.
proc repair_antennas_global {reports} {
  if {![catch {repair_antennas -iterations 5 -ratio_margin 10} message]} {
    return
  }
  if {![string match "*GRT-0183*" $message]} {
    error $message
  }
  puts "Antenna repair: incremental route aborted, routing every net again"
  global_route -congestion_report_file $reports/congestion_antenna.rpt -verbose
  repair_antennas -iterations 5 -ratio_margin 10
}
