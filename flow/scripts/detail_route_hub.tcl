# Top: fillers and detailed route on the repaired global routes

set design $::env(DESIGN)
source flow/scripts/settings.tcl
source flow/scripts/common.tcl
set start [clock seconds]

load_stage 5_3_shift_hold {ss ff} 1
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

# The route runs until it is clean, and the finish stage reads it. The ECO
# on the routed database is a stage of its own, run where it pays: on R17 it
# took two hours, gained 10 ps of setup and 105 slew pins, and lost 50 ps of
# hold at FF and the drop limit, because it judged its changed nets on the
# placement estimate.
set_thread_count $hub_route_threads
detailed_route -output_drc $build_dir/reports/5_route_drc.rpt -verbose 1
puts "runtime [expr {[clock seconds] - $start}] s"

save_stage 5_route
