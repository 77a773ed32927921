# Kit, views and parasitics shared by every physical stage

set_thread_count 4
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set corner_tags {ss SS ff FF tt TT}

# The clock gate wrapper and the SDC's port driver are RVT cells, so the
# RVT buffer and sequential views are read for them. RVT stays barred from
# repair, as do the cells that the platform bars.
set dont_use_patterns {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}

set build_dir build/$design
file mkdir $build_dir/reports $build_dir/logs

# Functional constraints, unless the run names others
set func_sdc flow/constraints/${design}_func.sdc
if {[info exists ::env(FUNC_SDC)]} {
  set func_sdc $::env(FUNC_SDC)
}

# Macros: the SRAMs have a typical view only, the partition a view per corner
set level [dict get {roi_lane lane roi_hub hub} $design]
if {$level eq "hub"} {
  set macro_lefs [list $platform_dir/lef/fakeram_256x64.lef $platform_dir/lef/fakeram7_128x64.lef \
                    build/roi_lane/roi_lane.lef]
} else {
  set macro_lefs {}
}

proc macro_libs {corner} {
  if {$::level ne "hub"} {
    return {}
  }
  return [list $::lib_dir/fakeram_256x64.lib $::lib_dir/fakeram7_128x64.lib \
            build/roi_lane/roi_lane_$corner.lib]
}

proc read_kit {} {
  global platform_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach tag {L SL R} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach lef $::macro_lefs {
    read_lef $lef
  }
}

proc read_views {corners} {
  global lib_dir
  define_corners {*}$corners
  foreach corner $corners {
    set tag [dict get $::corner_tags $corner]
    foreach vt {LVT SLVT} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_RVT_${tag}_nldm_220123.lib
    foreach lib [macro_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc apply_dont_use {} {
  foreach pattern $::dont_use_patterns {
    set_dont_use [get_lib_cells $pattern]
  }
}

proc set_parasitics {} {
  source $::platform_dir/setRC.tcl

  # Signal wires scaled from the platform's own figures
  set channel [open $::platform_dir/setRC.tcl]
  set text [read $channel]
  close $channel
  if {![regexp {set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $text -> resistance capacitance]} {
    error "no signal wire RC in the platform's setRC.tcl"
  }
  set scale [set ::${::level}_wire_scale]
  set_wire_rc -signal -resistance [expr {$scale * $resistance}] -capacitance [expr {$scale * $capacitance}]

  # The platform's clock wire is M2-like (51 ohm/um), but the tree is
  # routed on M4 and M5.
  set_wire_rc -clock -layer M5
}

# After the tree, port budgets count from the mean clock arrival
proc load_stage {name corners {tree_built 0}} {
  read_views $corners
  read_db $::build_dir/$name.odb
  apply_dont_use
  set ::clock_tree_built $tree_built
  read_sdc $::func_sdc
  free_scan_enable
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_parasitics
}

proc set_layers {} {
  global level
  set_routing_layers -signal [set ::${level}_min_layer]-[set ::${level}_max_layer] \
    -clock [set ::${level}_clock_min_layer]-[set ::${level}_max_layer]
}

# Sign-off holds scan_en low in func, but the flow leaves it free so that
# its net is buffered and the chains get hold repair.
proc free_scan_enable {} {
  set port [get_ports -quiet scan_en]
  if {[llength $port] > 0} {
    unset_case_analysis $port
  }
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  puts "saved $::build_dir/$name.odb"
}

# Worst and total negative setup slack of each clock's path group, and of
# the set_max_delay paths
proc report_group_slack {corner report_file} {
  set channel [open $report_file w]
  set header [format "%-12s %10s %12s %8s" group wns_ps tns_ps failing]
  puts $header
  puts $channel $header
  set groups [lmap clock [all_clocks] {get_name $clock}]
  lappend groups "path delay"
  foreach group $groups {
    set paths [find_timing_paths -path_group [list $group] -corner $corner \
                 -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      continue
    }
    set wns [get_property [lindex $paths 0] slack]
    set tns 0.0
    set failing 0
    foreach path $paths {
      set slack [get_property $path slack]
      if {$slack < 0} {
        set tns [expr {$tns + $slack}]
        incr failing
      }
    }
    set line [format "%-12s %10.1f %12.1f %8d" [string map {" " _} $group] $wns $tns $failing]
    puts $line
    puts $channel $line
  }
  close $channel
}

# Pin groups: a span of one edge (a fraction of it) around the edge's
# centre or a given point, or exactly that point for a span of zero
proc constrain_pins {groups} {
  global pin_layer_across_edge
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set x_low [ord::dbu_to_microns [$die xMin]]
  set x_high [ord::dbu_to_microns [$die xMax]]
  set y_low [ord::dbu_to_microns [$die yMin]]
  set y_high [ord::dbu_to_microns [$die yMax]]
  clear_io_pin_constraints
  foreach group $groups {
    lassign $group side span patterns centre
    set ports [get_ports $patterns]
    if {$side in {bottom top}} {
      set length [expr {$x_high - $x_low}]
      set middle [expr {($x_low + $x_high) / 2}]
    } else {
      set length [expr {$y_high - $y_low}]
      set middle [expr {($y_low + $y_high) / 2}]
    }
    if {$centre eq ""} {
      set centre $middle
    }
    set half [expr {$span * $length / 2}]
    if {$span > 0} {
      set_io_pin_constraint -pin_names $ports \
        -region $side:[format %.3f [expr {$centre - $half}]]-[format %.3f [expr {$centre + $half}]]
      continue
    }
    set layer [dict get $pin_layer_across_edge $side]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set width [ord::dbu_to_microns [$tech_layer getWidth]]
    set pitch [ord::dbu_to_microns [$tech_layer getPitch]]
    set centre [expr {$pitch / 2 + round(($centre - $pitch / 2) / $pitch) * $pitch}]
    set edge [dict get [list bottom $y_low top $y_high left $x_low right $x_high] $side]
    foreach port $ports {
      if {$side in {bottom top}} {
        set location [list $centre $edge]
        set size [list $width [expr {4 * $pitch}]]
      } else {
        set location [list $edge $centre]
        set size [list [expr {4 * $pitch}] $width]
      }
      place_pin -pin_name [get_name $port] -layer $layer -location $location \
        -pin_size $size -force_to_die_boundary
    }
  }
}

# Each partition's lane pins sit on the bottom edge under it, lane_clk
# right under the partition's own clock pin
proc partition_pin_groups {} {
  set groups {}
  set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
  foreach inst [partitions] {
    regexp {u_lane(\d)} [$inst getName] -> lane
    set box [$inst getBBox]
    set width [ord::dbu_to_microns [$box getDX]]
    set centre [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set clock_pin [[$inst findITerm lane_clk] getBBox]
    set clock_x [ord::dbu_to_microns [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]]
    lappend groups [list bottom 0.0 lane${lane}_clk $clock_x]
    lappend groups [list bottom [expr {0.8 * $width / $die_width}] [list lane${lane}_block* lane${lane}_rst_n] $centre]
  }
  return $groups
}

proc partitions {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "roi_lane"} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
