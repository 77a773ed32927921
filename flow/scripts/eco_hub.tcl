# Top: ECO on the routed database with extracted parasitics

set design $::env(DESIGN)
source flow/scripts/settings.tcl
source flow/scripts/common.tcl
set start [clock seconds]

# Extraction drops the router's patches from the database in memory, and
# a detailed route around a database without them is what grew the
# partition's first ECO route to 252,221 markers (R09). It runs in a
# process of its own.
set extract_script $build_dir/eco_extract.tcl
set channel [open $extract_script w]
puts $channel "read_db $build_dir/5_route.odb"
puts $channel "define_process_corner -ext_model_index 0 X"
puts $channel "extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules"
puts $channel "write_spef $build_dir/5_eco_before.spef"
close $channel
exec openroad -exit -no_splash -threads 8 $extract_script > $build_dir/logs/5_eco_extract.log 2>@1

# Hold is repaired at TT too: the input ports' budgets count from the
# mean clock arrival, which moves with the corner, and R27 missed hold at
# TT alone (trg_bx[5], -1.5 ps).
load_stage 5_route {ss ff tt} 1
set_layers
set_placement_padding -global -left $hub_cell_padding -right $hub_cell_padding
set block [ord::get_db_block]
estimate_parasitics -placement
foreach corner {ss ff tt} {
  read_spef -corner $corner $build_dir/5_eco_before.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1

# Same layer adjustments as the global route
set_global_routing_layer_adjustment $hub_min_layer-$hub_max_layer 0.15
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.4

# Clock NDRs off while the incremental route is open (GRT-0228, R12)
set ndr_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend ndr_nets [list $net $rule]
    $net setNonDefaultRule NULL
  }
}

global_route -start_incremental
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Clock groups balanced again on the extracted clock nets, to the median
# as on the global routes. The 95th percentile moved R21's tree 50 ps
# later and cost 2,738 hold buffers there (R23). A group that launches a
# path with under 50 ps of setup slack stays where it is: R32's ECO put
# 38 ps ahead of the crossbar's rotate register, whose paths to lane 0's
# FIFO heads went from over +9 ps to -17.9 ps, beyond what the repair
# recovered. Gates are lifted from 40 ps after the median, as on the
# global routes: lifted from 30 ps, five gates loaded the nets above them
# and made bank 3's entries 14 ps later than the gates had been (R36).
source flow/scripts/clock_balance_hub.tcl
set lifted_nets [balance_on_routes ECO 0.5 2 50 40]

# Late SRAM clocks on faster balance buffers, against the same median
set arrivals {}
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne "roi_lane"} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set arrivals [lsort -real $arrivals]
resize_sram_balance_buffers ECO [lindex $arrivals [expr {[llength $arrivals] / 2}]] 20

# Capture groups of the setup misses, delayed where hold allows
delay_failing_captures ECO 60 50 30

# Only moves whose nets can be rebuilt from the changed cells: a pin swap,
# a clone or a removed buffer would leave old wire on nets that no changed
# cell touches.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin 10

# New and resized cells
set resized {}
set is_resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
    lappend resized $inst
    dict set is_resized $name 1
  }
}
puts "ECO: [llength $resized] cells new or resized"

# Fillers come out for legalisation and go back where they were, except
# where a new or moved cell now stands. Decaps carry metal of their own,
# so the gaps left are closed with plain fillers of the same flavour.
set filler_pattern {^(FILLER|DECAP)}
set saved_fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp $filler_pattern [$master getName]]} {
    lappend saved_fillers [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers

set original {}
foreach inst [$block getInsts] {
  dict set original [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
  if {![dict exists $is_resized [$inst getName]] && ![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name entry} $original {
  [$block findInst $name] setPlacementStatus [lindex $entry 1]
}
check_placement -verbose

set moved {}
set row_height 270
set moved_by_row {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $original $name] || [lindex [dict get $original $name] 0] ne [$inst getLocation] || [dict exists $is_resized $name]} {
    lappend moved $inst
    set box [$inst getBBox]
    for {set row [$box yMin]} {$row < [$box yMax]} {incr row $row_height} {
      dict lappend moved_by_row $row [list [$box xMin] [$box xMax]]
    }
  }
}

# A filler that a moved cell now overlaps is replaced by plain fillers in
# the part of its span that is still free
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set restored 0
set patched 0
foreach filler $saved_fillers {
  lassign $filler name master x y orient
  set x_high [expr {$x + [$master getWidth]}]
  set y_high [expr {$y + [$master getHeight]}]
  set taken {}
  if {[dict exists $moved_by_row $y]} {
    foreach span [dict get $moved_by_row $y] {
      lassign $span low high
      if {$x < $high && $x_high > $low} {
        lappend taken $span
      }
    }
  }
  if {[llength $taken] == 0} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
    continue
  }
  regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
  set plain_filler [[ord::get_db] findMaster FILLER_ASAP7_75t_$flavour]
  set half_filler [[ord::get_db] findMaster FILLERxp5_ASAP7_75t_$flavour]
  set free {}
  set cursor $x
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span low high
    if {$low > $cursor} {
      lappend free [list $cursor [expr {min($low, $x_high)}]]
    }
    set cursor [expr {max($cursor, $high)}]
  }
  if {$cursor < $x_high} {
    lappend free [list $cursor $x_high]
  }
  foreach span $free {
    lassign $span low high
    while {$high - $low >= $site_width} {
      set piece [expr {$high - $low >= 2 * $site_width ? $plain_filler : $half_filler}]
      set inst [odb::dbInst_create $block $piece ${name}_eco_$patched]
      $inst setOrient $orient
      $inst setLocation $low $y
      $inst setPlacementStatus PLACED
      set low [expr {$low + [$piece getWidth]}]
      incr patched
    }
  }
}
global_connect
check_placement -verbose
puts "ECO: [llength $moved] cells moved or added, $restored of [llength $saved_fillers] fillers restored, $patched plain fillers in the gaps"

# Wires of every net on a changed cell go, and the router rebuilds them
set touched {}
foreach net $lifted_nets {
  if {[$net getWire] ne "NULL"} {
    dict set touched [$net getName] $net
  }
}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  odb::dbWire_destroy [$net getWire]
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/reports/5_eco_congestion.rpt
foreach entry $ndr_nets {
  lassign $entry net rule
  $net setNonDefaultRule $rule
}

puts "runtime [expr {[clock seconds] - $start}] s"
save_stage 5_eco_placed
