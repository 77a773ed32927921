# Final database, netlist, parasitics and DEF for GDS

set design $::env(DESIGN)
source flow/scripts/settings.tcl
source flow/scripts/common.tcl

# The top finishes its route stage unless the ECO's database is asked for
set source 5_eco
if {[info exists ::env(FINISH_SOURCE)]} {
  set source $::env(FINISH_SOURCE)
}
load_stage $source {ss ff} 1
global_connect

# Written before extraction, which drops the router's patches
save_stage 6_final
write_def $build_dir/6_final.def
set physical_only {}
foreach flavour {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10 TAPCELL} {
    lappend physical_only ${cell}_ASAP7_75t_$flavour
  }
}
write_verilog -remove_cells $physical_only $build_dir/6_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef

# One extraction serves both corners, so it is read for each
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/6_final.spef
}
report_group_slack ss $build_dir/reports/6_final_slack.txt

# Hold per clock at both corners
set report [open $build_dir/reports/6_final_hold.txt w]
foreach corner {ss ff} {
  foreach clock [all_clocks] {
    set paths [find_timing_paths -path_group [get_name $clock] -path_delay min -corner $corner \
                 -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      continue
    }
    set failing 0
    foreach path $paths {
      if {[get_property $path slack] < 0} {
        incr failing
      }
    }
    set line [format "%-3s %-10s hold wns %7.1f ps, %d failing" $corner [get_name $clock] \
                [get_property [lindex $paths 0] slack] $failing]
    puts $line
    puts $report $line
  }
}
close $report
report_clock_skew -digits 1
report_clock_latency -digits 1
