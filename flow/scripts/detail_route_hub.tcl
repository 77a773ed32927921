# Top: fillers and detailed route on the repaired global route

set design $::env(DESIGN)
source flow/scripts/settings.tcl
source flow/scripts/common.tcl
set start [clock seconds]

load_stage 5_2_repair {ss ff} 1
set_layers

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
