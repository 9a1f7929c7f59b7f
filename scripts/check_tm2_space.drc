# TOPMETAL2 SPACE BESIDE WIDE LINES
# The kit's rule TM2.bR: TopMetal2 lines are at least 5.0 um apart where one
# of them is wider than 5.0 um and they run side by side for more than
# 50 um. Sign-off's top drc runs the kit's main rules, which leave this
# recommended rule out, and the kit's own TM2.bR, a separation between
# TopMetal2 and its wide part, marks nothing here (KLayout 0.30.8) even on
# two 14 um lines 2 um apart, since each line is in both of its layers. This
# check takes the space between TopMetal2 shapes over such a run and keeps
# each gap that touches a wide part.
#
#   klayout -b -r scripts/check_tm2_space.drc -rd input=GDS -rd topcell=NAME
#
# It prints one CHECK line and ends with an error where a gap is found.
source($input, $topcell)
deep
tm2 = input(134, 0)
if tm2.count == 0
  raise "no TopMetal2 shapes in #{$input}"
end
wide = tm2.sized(-2.5.um).sized(2.5.um)
gaps = tm2.space(5.0.um, projection_limits(50.001.um, nil)).polygons.interacting(wide)
count = gaps.count
if count > 0
  box = gaps.bbox
  puts "CHECK tm2_wide_space FAIL #{count} gaps under 5.0 um, within (#{box.left}, #{box.bottom}) to (#{box.right}, #{box.top}) um"
  gaps.each { |g| puts "  gap at #{g.bbox.center.x}, #{g.bbox.center.y}" }
  raise "TopMetal2 gaps under 5.0 um beside wide lines"
end
puts "CHECK tm2_wide_space PASS #{tm2.count} TopMetal2 shapes, no gap under 5.0 um beside a wide line"
