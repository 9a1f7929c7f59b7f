# TOPMETAL2 SPACE BESIDE WIDE LINES
# The kit's rule TM2.bR: TopMetal2 lines are at least 5.0 um apart where one
# of them is wider than 5.0 um and they run side by side for more than
# 50 um. The kit's TM2.bR runs with the main rules, but it marks no gap
# between two wide lines. This deck takes the space between TopMetal2
# shapes over such a run and marks each gap that touches a wide part.
#
# Sign-off's drc runs it as an own deck of the top. By hand:
#   klayout -b -r signoff/decks/tm2_space.drc -rd input=GDS -rd top_cell=NAME -rd report=FILE.lyrdb
source($input, $top_cell)
report("TopMetal2 space beside wide lines", $report)
deep
tm2 = input(134, 0)
if tm2.count == 0
  raise "no TopMetal2 shapes in #{$input}"
end
wide = tm2.sized(-2.5.um).sized(2.5.um)
gaps = tm2.space(5.0.um, projection_limits(50.001.um, nil)).polygons.interacting(wide)
gaps.output("TM2.bR", "TopMetal2 space under 5.0 um beside a line wider than 5.0 um over a run of more than 50 um")
