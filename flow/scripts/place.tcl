# Placement with scan stitching and repair at SS

set design $::env(DESIGN)
source flow/scripts/settings.tcl
source flow/scripts/common.tcl
set start [clock seconds]

load_stage 2_2_pdn ss
set density [set ${level}_place_density]
set pin_groups [set ${level}_pin_groups]
if {$level eq "hub"} {
  lappend pin_groups {*}[partition_pin_groups]
}
set scan_chains [set ${level}_scan_chains]
set_layers
set padding [set ${level}_cell_padding]
if {$padding > 0} {
  set_placement_padding -global -left $padding -right $padding
}

# Pins follow the first placement
global_placement -skip_io -density $density
constrain_pins $pin_groups
place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks

# Release loop. The four release FIFOs' heads, the merge that pops them
# and the crossbar behind it close one loop in a cycle, and on R17's route
# 655 of 848 failing endpoints started in one FIFO whose registers the
# placer had spread over 300 um of the band. Their registers are set out
# in a box of the band centred under core_clk, between the partitions and
# the lowest macro above it, in the order the first placement gave them,
# and held there while the timing-driven placement brings their logic.
# The FIFOs' storage entries stay free to sit near their partitions. The
# placer's own regions diverged on this box (GPL-0305).
if {$level eq "hub"} {
  set block [ord::get_db_block]
  set clock_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
  set centre [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
  set half [ord::microns_to_dbu [expr {$hub_release_box_width / 2.0}]]
  set bottom 0
  set top [[$block getCoreArea] yMax]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq "roi_lane"} {
      set bottom [expr {max($bottom, [$box yMax])}]
    } elseif {[[$inst getMaster] isBlock] && [$box xMax] > $centre - $half && [$box xMin] < $centre + $half} {
      set top [expr {min($top, [$box yMin])}]
    }
  }
  set gap [ord::microns_to_dbu 2.0]
  set left [expr {$centre - $half}]
  set bottom [expr {$bottom + $gap}]
  set width [expr {2 * $half}]
  set height [expr {$top - $gap - $bottom}]

  set loop {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    if {[string match u_store.u_merge.* $name] || [string match u_store.u_crossbar.* $name]
        || ([string match u_store.g_lane?*?.u_fifo.* $name] && ![string match *.g_column* $name])} {
      lassign [$inst getLocation] x y
      lappend loop [list $inst $x $y]
    }
  }
  set count [llength $loop]
  set columns [expr {int(ceil(sqrt(double($count) * $width / $height)))}]
  set rows [expr {int(ceil(double($count) / $columns))}]
  set loop [lsort -integer -index 1 $loop]
  for {set column 0} {$column < $columns} {incr column} {
    set slice [lsort -integer -index 2 [lrange $loop [expr {$column * $rows}] [expr {($column + 1) * $rows - 1}]]]
    set row 0
    foreach entry $slice {
      set inst [lindex $entry 0]
      $inst setLocation [expr {$left + int(($column + 0.5) * $width / $columns)}] \
        [expr {$bottom + int(($row + 0.5) * $height / $rows)}]
      $inst setPlacementStatus FIRM
      incr row
    }
  }
  puts [format "release loop: %d registers in %.1f to %.1f by %.1f to %.1f um, %d columns of %d" $count \
          [ord::dbu_to_microns $left] [ord::dbu_to_microns [expr {$left + $width}]] \
          [ord::dbu_to_microns $bottom] [ord::dbu_to_microns [expr {$bottom + $height}]] $columns $rows]
}

global_placement -timing_driven -routability_driven -density $density
if {$level eq "hub"} {
  foreach entry $loop {
    [lindex $entry 0] setPlacementStatus PLACED
  }
}
save_stage 3_1_global_place

source flow/scripts/scan_stitch.tcl

# Repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement
improve_placement
estimate_parasitics -placement
# The top repairs with a margin that stands for the clock skew it will
# meet after the tree (R17: 70 to 100 ps on its failing paths)
repair_timing -setup -setup_margin [set ${level}_place_setup_margin] -repair_tns 100
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_group_slack ss $build_dir/reports/3_place_slack.txt
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
set block [ord::get_db_block]
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  incr cell_count
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set report [open $build_dir/reports/3_place.txt w]
foreach line [list \
  "placed cells $cell_count (taps included)" \
  [format "cell area %.1f um2" $cell_area] \
  [format "utilization %.2f%%" [expr {100 * $cell_area / $core_area}]] \
  "runtime [expr {[clock seconds] - $start}] s"] {
  puts $line
  puts $report $line
}
close $report

# Repair and tree buffers join the supplies
global_connect
save_stage 3_place
