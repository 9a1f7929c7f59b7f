source [file dirname [info script]]/../scripts/common.tcl

# NETLIST AND CONSTRAINTS
set netlist $::env(BUILD_DIR)/synth/1_2_yosys.v
read_netlist $netlist
read_constraints
check_constraints
set block [ord::get_db_block]

# TIE CELLS AND ABC BUFFERS
foreach {cell port} [list {*}$::env(TIELO_CELL_AND_PORT) {*}$::env(TIEHI_CELL_AND_PORT)] {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation $::env(TIE_SEPARATION) $library/$cell/$port
}
remove_buffers

proc snap_up {value pitch} {
  expr {ceil($value / $pitch - 1e-6) * $pitch}
}

proc snap_down {value pitch} {
  expr {floor($value / $pitch + 1e-6) * $pitch}
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# DIE AND CORE
# Two rows of two partitions with the spine between them. The core is two
# partitions and a channel wide and two partitions and the spine high, and
# the edge margin around it holds the supply ring.
set site_width 0.48
set row_height 3.78
lassign [master_size corr_link] link_width link_height
lassign [master_size $::env(DELAY_LINE)] delay_width delay_height
set edge_x $::env(EDGE_MARGIN_X)
set edge_y $::env(EDGE_MARGIN_Y)
set spine_height [expr {$::env(SPINE_ROWS) * $row_height}]

# The lower partitions sit on the core's lower edge, and the spine starts on
# the row grid at least one row above them; the upper partitions start one
# row above the spine. The spine's outer rails are centred on its edges: on
# a partition's edge the last one shorted VDD to the partition's Metal1
# obstruction, and 2.5 um from it the first one got no via stacks, since the
# TopMetal1 straps keep their spacing from the obstruction.
set core_width [snap_down [expr {2 * $link_width + $::env(PARTITION_CHANNEL)}] $site_width]
set die_width [expr {$core_width + 2 * $edge_x}]
set spine_bottom [expr {$edge_y + [snap_up [expr {$link_height + $row_height}] $row_height]}]
set spine_top [expr {$spine_bottom + $spine_height}]
set upper_y [expr {$spine_top + $row_height}]
set core_height [snap_up [expr {$upper_y + $link_height - $edge_y}] $row_height]
set die_height [expr {$core_height + 2 * $edge_y}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $edge_x $edge_y [expr {$edge_x + $core_width}] [expr {$edge_y + $core_height}]]
puts [format "Die %.2f x %.2f um (aspect %.2f), partitions %.2f x %.2f um, spine %.2f um" \
  $die_width $die_height [expr {$die_height / $die_width}] $link_width $link_height $spine_height]

# TRACKS AND ROUTING LAYERS
# The platform's vertical tracks miss the 0.48 um site grid.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing

# DELAY LINES
# One row across the middle of the spine, west to east in chain order, with
# the stage taken from the first index in the instance name. Their pins are
# on the lower long edge, so stages 0 and 2 stay R0 and face links 0 and 2
# below, and stages 1 and 3 are mirrored to face links 1 and 3 above.
set delay_lines {}
foreach inst [macros_of $::env(DELAY_LINE)] {
  regexp {[0-9]+} [$inst getName] stage
  lappend delay_lines [list $stage $inst]
}
set delay_lines [lsort -integer -index 0 $delay_lines]
if {[lmap entry $delay_lines {lindex $entry 0}] ne {0 1 2 3}} {
  error "the delay lines are not stages 0 to 3: $delay_lines"
}

set halo $::env(DELAY_HALO)
set row_width [expr {4 * $delay_width + 6 * $halo}]
set x [snap_down [expr {($die_width - $row_width) / 2}] $site_width]
set y [snap_down [expr {($spine_bottom + $spine_top - $delay_height) / 2}] 0.42]
foreach entry $delay_lines {
  lassign $entry stage inst
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation [expr {$stage % 2 ? "MX" : "R0"}]
  set x [expr {$x + $delay_width + 2 * $halo}]
}

# ROWS
# Rows are cut around the delay lines while the partitions are still
# unplaced, so that the halo keeps cells off the delay lines alone. Rows
# outside the spine go.
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach row [$block getRows] {
  set bottom [ord::dbu_to_microns [[$row getBBox] yMin]]
  if {$bottom < $spine_bottom - 0.01 || $bottom > $spine_top - $row_height + 0.01} {
    odb::dbRow_destroy $row
  }
}

# PARTITIONS
# The upper row is mirrored about the x axis, so every partition's port edge
# faces the spine. Every partition's origin is on the row grid, which the
# detailed placer's checks expect of any block.
set x_east [expr {$edge_x + $core_width - $link_width}]
set y_lower $edge_y
foreach {name x y orient} [list \
    u_link0 $edge_x $y_lower R0 \
    u_link2 $x_east $y_lower R0 \
    u_link1 $edge_x $upper_y MX \
    u_link3 $x_east $upper_y MX] {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

set faults [macro_faults]
if {[llength $faults]} {
  error "illegal macro placement: [join $faults {, }]"
}

# PINS
# Samples, APB, test, clocks and resets enter on the west edge at the spine,
# and the residual leaves on the east edge.
set west_pins [ports_like {clk rst_n apb_clk apb_rst_n smp_* apb_p* scan_en test_mode scan_in* scan_out*}]
set east_pins [ports_like {res_*}]
set port_count [llength [$block getBTerms]]
if {[llength [lsort -unique [concat $west_pins $east_pins]]] != $port_count} {
  error "the pin sides hold [llength [concat $west_pins $east_pins]] of $port_count ports"
}
set pin_span "[expr {$spine_bottom + 20}]-[expr {$spine_top - 20}]"
set_io_pin_constraint -pin_names $west_pins -region left:$pin_span -group -order
set_io_pin_constraint -pin_names $east_pins -region right:$pin_span -group -order
place_pins -hor_layers {Metal3 Metal5} -ver_layers Metal2 -min_distance 4 -min_distance_in_tracks

# SCAN FLOPS
# scan_replace crashes on IHP once the power grid is built, so the flops are
# swapped here.
scan_replace
set scan_enable [$block findNet scan_en]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    [$inst findITerm SCE] connect $scan_enable
  }
}

# MODULE GUIDES
# apb_regs goes to the west end of the spine, next to its pins, and the loop
# engine to the middle, between the four link buses. Each region spans the
# spine and is as wide as its module's cells, scan flops included, need at
# GUIDE_UTILIZATION.

# The design is linked flat, so a module's cells are found by the name of
# its instance in the synthesized netlist.
proc module_cells {module_name} {
  global block netlist
  set file [open $netlist]
  set text [read $file]
  close $file
  set cells {}
  foreach {line instance} [regexp -all -inline -line "^\\s*$module_name\\s+(\\S+)\\s*\\(" $text] {
    set prefix [string trimleft $instance "\\"]/
    foreach inst [$block getInsts] {
      if {[string first $prefix [$inst getName]] == 0} {
        lappend cells $inst
      }
    }
  }
  if {$cells eq {}} {
    error "no cells of module $module_name"
  }
  return $cells
}

proc guide_module {module_name anchor} {
  global block spine_bottom spine_top delay_height halo site_width die_width edge_x
  set cells [module_cells $module_name]
  set area 0.0
  foreach cell $cells {
    set master [$cell getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set area [expr {$area / [$block getDbUnitsPerMicron] ** 2}]
  set strips [expr {$spine_top - $spine_bottom - $delay_height - 2 * $halo}]
  set width [snap_up [expr {$area / $::env(GUIDE_UTILIZATION) / $strips}] $site_width]
  if {$anchor eq "west"} {
    set left $edge_x
  } else {
    set left [snap_down [expr {($die_width - $width) / 2}] $site_width]
  }

  set region [odb::dbRegion_create $block ${module_name}_guide]
  odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $spine_bottom] \
    [ord::microns_to_dbu [expr {$left + $width}]] [ord::microns_to_dbu $spine_top]
  set group [odb::dbGroup_create $region ${module_name}_guide]
  foreach cell $cells {
    $group addInst $cell
  }
  puts [format "Guide %s: %d cells, %.0f um2, %.1f um wide from x %.1f um" \
    $module_name [llength $cells] $area $width $left]
}

guide_module apb_regs west
guide_module loop_engine middle

report_design_area
save_stage floorplan
