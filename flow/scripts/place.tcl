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

set weight_options {}
if {[info exists ${level}_place_net_weight]} {
  set weight_options [list -timing_driven_net_weight_max [set ${level}_place_net_weight]]
}
global_placement -timing_driven -routability_driven -density $density {*}$weight_options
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
