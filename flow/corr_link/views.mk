# VIEWS
# Edge at the partition's clk port, in ns by corner. Sign-off reads the top's
# clock at the release 1.0 top's partition pins with 58, 38 and 26 ps (slow,
# typ, fast; the slowest rising edge, at u_link0). Applied at the port, that
# edge read partition-launched paths 12 ps late against the flat netlist,
# because the timer adds the partition's own clk wire to it (37, 36 and
# 35 ps at the root buffer clkbuf_0_clk from an ideal edge). The flat
# reading of the same build gives the root buffer 79, 62 and 52 ps, and the
# port takes the difference.
export VIEW_CLOCK_SLEW = slow 0.041 typ 0.026 fast 0.018

# Data inputs are held to 0.5 ns. The release top reached one with 1.49 ns,
# which its first gate turned into 1.28 ns of delay that the view did not
# show.
export VIEW_INPUT_MAX_TRANSITION = 0.5
