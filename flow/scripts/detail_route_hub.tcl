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

# The ECO stage routes the whole die again in detail (R16), so this route
# only has to give the extraction its wires. The router stops after its
# pass numbered 2, the third, which left 1,303 markers after 75 minutes
# (R17). R13's whole route took 3 h 36.
set_thread_count $hub_route_threads
detailed_route -output_drc $build_dir/reports/5_route_drc.rpt -droute_end_iter 2 -verbose 1
puts "runtime [expr {[clock seconds] - $start}] s"

save_stage 5_route
