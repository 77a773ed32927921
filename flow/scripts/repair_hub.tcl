# Top: repair on the global routes, then a fresh global route

set design $::env(DESIGN)
source flow/scripts/settings.tcl
source flow/scripts/common.tcl
set start [clock seconds]

load_stage 5_1_global_route {ss ff} 1
set_layers
set_placement_padding -global -left $hub_cell_padding -right $hub_cell_padding
set block [ord::get_db_block]

# The repair works on the global routes' parasitics, written out and read
# back, so that the resizer keeps its hands off the global router. Its own
# incremental routing stopped the stage twice: with GRT-0228, an edge usage
# wrapped to 65535 by the rip-up of a clock net with a non-default rule
# (R12), and, with those rules taken off, with GRT-0183, a heap underflow
# in the 3D maze router ten minutes into setup repair (R14). A fresh global
# route follows the repair instead. The placement estimate goes in last
# only to make it the resizer's source for the nets it changes. The
# estimate writes one file a corner, with the corner's name appended.
estimate_parasitics -global_routing -spef_file $build_dir/5_1_global_route.spef
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/5_1_global_route_$corner.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Clock nets that the global routes made slow. On the placement estimate
# every leaf looked clean, while the routed top read up to 267 ps of clock
# slew at TT on 183 bank entry registers and six ring status registers,
# against 60 ps (R13).
source flow/scripts/clock_balance_hub.tcl
split_slow_clock_nets GR 60.0

# Clock groups balanced on the global routes before any data repair, since
# R17's tree, balanced on the placement estimate, spread its registers over
# 360 to 504 ps here. The target is the median arrival: the 95th percentile
# delayed nearly every group, moved the tree 50 ps later and cost 2,738 hold
# buffers, against 449 for the median, and ended 210 ps worse after the last
# repair (R21, R23).
balance_on_routes GR 0.5 4

# Repair at SS for setup, at both corners for hold. The 10% slew margin
# covers the global router's estimate, which reads under the extraction
# on long loaded nets.
# The setup repair is bounded, like the tree stage's: the ECO on the
# routed database repairs what is left on extracted parasitics.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations 1000
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Same layer adjustments and options as the first global route
set_global_routing_layer_adjustment $hub_min_layer-$hub_max_layer 0.15
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.4
global_route -congestion_iterations 50 {*}$hub_global_route_options \
  -congestion_report_file $build_dir/reports/5_congestion_repair.rpt
estimate_parasitics -global_routing
report_group_slack ss $build_dir/reports/5_1_global_route_slack.txt
foreach corner {ss ff} {
  set paths [find_timing_paths -path_delay min -corner $corner -sort_by_slack]
  puts [format "worst hold slack at %s %.1f ps" $corner [get_property [lindex $paths 0] slack]]
}
report_check_types -max_slew -max_capacitance -violators -digits 1 -max_count 20

# Design rules and hold once more on the fresh global routes, which R17
# found with 266 pins over the slew limit after routing. Only buffers and
# sizes change here, inside an incremental route with the clock rules off
# as in the ECO (GRT-0228).
set ndr_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend ndr_nets [list $net $rule]
    $net setNonDefaultRule NULL
  }
}
global_route -start_incremental

# The fresh global route draws the clock nets anew, so the balance made on
# the first routes does not hold: the top's registers spread from 329.1 to
# 389.9 ps on the first routes and from 328.2 to 407.6 ps on these (R29).
# The tails are balanced once more here.
balance_on_routes FINAL 0.5 2
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/5_congestion_repair_final.rpt
foreach entry $ndr_nets {
  lassign $entry net rule
  $net setNonDefaultRule $rule
}
estimate_parasitics -global_routing
report_group_slack ss $build_dir/reports/5_2_repair_slack.txt
foreach corner {ss ff} {
  set paths [find_timing_paths -path_delay min -corner $corner -sort_by_slack]
  puts [format "worst hold slack at %s %.1f ps" $corner [get_property [lindex $paths 0] slack]]
}
report_check_types -max_slew -max_capacitance -violators -digits 1 -max_count 20
puts "runtime [expr {[clock seconds] - $start}] s"
save_stage 5_2_repair
