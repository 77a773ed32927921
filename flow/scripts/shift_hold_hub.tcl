# Top: hold repair in scan shift mode on the global routes

set design $::env(DESIGN)
source flow/scripts/settings.tcl
source flow/scripts/common.tcl
set start [clock seconds]

# Shift budgets count from the mean arrival of every register under the
# one test clock, which the core registers set. The partitions' lane chains
# leave them about 60 ps earlier, and the core reset input meets its
# synchronizer late in the tree, so these ports missed hold only in shift
# (R27: scan_out[4] -34.4 ps at FF). The functional repair never sees them.
set func_sdc flow/constraints/roi_hub_shift.sdc
load_stage 5_2_repair {ss ff tt} 1
set_layers
set_placement_padding -global -left $hub_cell_padding -right $hub_cell_padding
set block [ord::get_db_block]

# Sign-off holds scan_en at 1, so its own paths are not timed there
set_false_path -hold -from [get_ports scan_en]

# The chain outputs get 20 ps of hold beyond the repair's margin, here
# only. The routed top lost 10 ps of it at scan_out[6], and the ECO's
# clock balance moves the mean arrival that the budget counts from (R29,
# R30: -0.2 ps and -1.2 ps at FF).
set_output_delay {*}[at_mean_arrival test_clk] -min -20 [get_ports scan_out*]

estimate_parasitics -global_routing
foreach corner {ss ff tt} {
  set paths [find_timing_paths -path_delay min -corner $corner -sort_by_slack -group_path_count 10 -endpoint_path_count 1]
  foreach path $paths {
    puts [format "before: %s hold %.1f ps at %s" $corner [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
  }
}

# Clock rules off while the incremental route is open (GRT-0228)
set ndr_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend ndr_nets [list $net $rule]
    $net setNonDefaultRule NULL
  }
}
# A second round takes what the rerouted nets of the first left behind
# (one trigger input at -4.1 ps at FF on R26's database)
set cells_before [llength [$block getInsts]]
foreach round {1 2} {
  global_route -start_incremental
  repair_timing -hold -hold_margin 10
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/reports/5_congestion_shift.rpt
  estimate_parasitics -global_routing
}
foreach entry $ndr_nets {
  lassign $entry net rule
  $net setNonDefaultRule $rule
}
puts "shift hold: [expr {[llength [$block getInsts]] - $cells_before}] buffers"

foreach corner {ss ff tt} {
  set paths [find_timing_paths -path_delay min -corner $corner -sort_by_slack -group_path_count 10 -endpoint_path_count 1]
  foreach path $paths {
    puts [format "after: %s hold %.1f ps at %s" $corner [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
  }
}
check_placement -verbose
puts "runtime [expr {[clock seconds] - $start}] s"
save_stage 5_3_shift_hold
