# Top: repair on the global routes, fill, detailed route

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

# Repair at SS for setup, at both corners for hold. The 10% slew margin
# covers the global router's estimate, which reads under the extraction
# on long loaded nets.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
save_stage 5_2_repair

# Same layer adjustments as the first global route
set_global_routing_layer_adjustment $hub_min_layer-$hub_max_layer 0.15
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.4
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/5_congestion_repair.rpt
estimate_parasitics -global_routing
report_group_slack ss $build_dir/reports/5_1_global_route_slack.txt
foreach corner {ss ff} {
  set paths [find_timing_paths -path_delay min -corner $corner -sort_by_slack]
  puts [format "worst hold slack at %s %.1f ps" $corner [get_property [lindex $paths 0] slack]]
}
report_check_types -max_slew -max_capacitance -violators -digits 1
save_stage 5_3_global_route_repaired

# Decaps and fillers of each flavour, before the wires
set fillers {}
foreach flavour {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# In R13 the router's passes from the ninth on spent 39 minutes on one M4
# spacing marker between the two stacked index macros, where a read-data
# pin of one lies against the other's edge, and left it there. The first
# eight had cleared everything else.
set_thread_count $hub_route_threads
detailed_route -output_drc $build_dir/reports/5_route_drc.rpt -droute_end_iter 10 -verbose 1
puts "runtime [expr {[clock seconds] - $start}] s"

save_stage 5_route
