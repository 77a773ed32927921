# Top: the ECO's detailed route and its extraction

set design $::env(DESIGN)
source flow/scripts/settings.tcl
source flow/scripts/common.tcl
set start [clock seconds]

load_stage 5_eco_placed {ss ff tt} 1
set_layers

# The router keeps every net that still has its wires. While any net
# comes with routing, its first three passes route only the nets without
# wires, and later passes rip up only what lies round a marker: on R17,
# 59,095 of the 59,811 routed nets came out with their wires unchanged.
# Every pass still visits every window of the die, so the first three
# cost about 25 minutes each however little the ECO changed.
set_thread_count $hub_route_threads
detailed_route -output_drc $build_dir/reports/5_eco_drc.rpt -droute_end_iter 10 -verbose 1
global_connect
save_stage 5_eco

# The repaired layout extracted again, after the save
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_eco_after.spef
foreach corner {ss ff tt} {
  read_spef -corner $corner $build_dir/5_eco_after.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1
puts "runtime [expr {[clock seconds] - $start}] s"
