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
exec env ARRIVALS=$build_dir/eco_clock_arrivals.txt openroad -exit -no_splash -threads 4 flow/scripts/eco_clock_arrivals.tcl \
  > $build_dir/logs/5_eco_clock_arrivals.log 2>@1
exec env DESIGN=roi_lane FUNC_SDC=flow/constraints/roi_lane_func.sdc ARRIVALS=$build_dir/eco_partition_arrival.txt \
  openroad -exit -no_splash -threads 4 flow/scripts/eco_clock_arrivals.tcl > $build_dir/logs/5_eco_partition_arrival.log 2>@1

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

# Late clock groups on faster drivers. The earliest early arrival of the
# top's registers and SRAMs at SS, plus the specification's 100 ps of skew
# less 5 ps for the route that follows, bounds every late arrival. The
# session holds three corners, whose early arrival property is the fast
# corner's, so each pin's SS early arrival is its SS late arrival scaled
# by the ratio that the routed top had before the ECO. The earliest
# registers launch the release loop's critical paths and keep their clock
# (R40), so the late side moves. A partition counts with the latest
# arrival of its registers after its pin, measured on its own layout,
# because its view's clock tree path gives 114 ps where that arrival is
# 147 ps.
#
# Each driver of a clock pin beyond the bound takes the first faster cell
# of its ladder that brings its pins inside: the SLVT cell of the same
# footprint, then larger buffers. A clock gate stays at its own size,
# because the larger gates drew a via spacing fault from the router
# (R42). A driver at the top of its ladder passes the trim to the buffer
# that drives it, unless that moves the earliest register by more than
# 0.5 ps. Larger cells load the net above them, so the rounds repeat on
# the pins that this made late.
set clock_ladders {
  {ICGx4_ASAP7_75t_L ICGx4_ASAP7_75t_SL}
  {BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
  {BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
  {BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
}

proc faster_cells {ladders master} {
  foreach ladder $ladders {
    set index [lsearch -exact $ladder $master]
    if {$index >= 0} {
      return [lrange $ladder [expr {$index + 1}] end]
    }
  }
  return {}
}

proc clock_pin_driver {pin} {
  get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
}

# The buffer that drives a cell's clock input, or none
proc parent_buffer {cell} {
  set input [get_pins -quiet -of_objects $cell -filter "direction == input && (lib_pin_name == A || lib_pin_name == CLK)"]
  if {[llength $input] != 1} {
    return ""
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
  if {[llength $driver] != 1 || ![get_property [get_cells -of_objects $driver] is_buffer]} {
    return ""
  }
  return [get_cells -of_objects $driver]
}

proc latest_of {pins} {
  set latest -1e9
  foreach entry $pins {
    lassign $entry name offset
    set latest [expr {max($latest, [get_property [get_pins $name] arrival_max_rise] + $offset)}]
  }
  return $latest
}

set early_ratio {}
set channel [open $build_dir/eco_clock_arrivals.txt]
foreach line [split [string trim [read $channel]] \n] {
  lassign $line name late_before early_before
  dict set early_ratio $name [expr {$early_before / $late_before}]
}
close $channel

proc estimated_early {pins ratios} {
  set early 1e9
  set earliest ""
  foreach pin $pins {
    set name [get_full_name $pin]
    if {![dict exists $ratios $name]} {
      error "no SS arrival of $name before the ECO"
    }
    set pin_early [expr {[get_property $pin arrival_max_rise] * [dict get $ratios $name]}]
    if {$pin_early < $early} {
      set early $pin_early
      set earliest $name
    }
  }
  return [list $early $earliest]
}

set top_clock_pins {}
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne "roi_lane"} {
    lappend top_clock_pins $pin
  }
}
lassign [estimated_early $top_clock_pins $early_ratio] early earliest
set bound [expr {$early + 100.0 - 5.0}]
set channel [open $build_dir/eco_partition_arrival.txt]
set partition_insertion [string trim [read $channel]]
close $channel
puts [format "ECO: clock bound %.1f ps, from the earliest early arrival %.1f ps at %s" $bound $early $earliest]

for {set round 1} {$round <= 3} {incr round} {
  # Late pins by driver; a partition pin counts with its own insertion
  set late_pins {}
  foreach pin $top_clock_pins {
    if {[get_property $pin arrival_max_rise] > $bound} {
      dict lappend late_pins [get_full_name [clock_pin_driver $pin]] [list [get_full_name $pin] 0.0]
    }
  }
  foreach inst [partitions] {
    set pin [get_pins [$inst getName]/core_clk]
    if {[get_property $pin arrival_max_rise] + $partition_insertion > $bound} {
      dict lappend late_pins [get_full_name [clock_pin_driver $pin]] [list [get_full_name $pin] $partition_insertion]
    }
  }
  set trimmed 0
  dict for {driver pins} $late_pins {
    set cell [get_cells $driver]
    set arrival_before [latest_of $pins]

    # A trim earlier in the round may have brought these pins in already
    if {$arrival_before <= $bound} {
      continue
    }
    set options [faster_cells $clock_ladders [get_property $cell ref_name]]
    if {[llength $options] == 0} {
      set cell [parent_buffer $cell]
      if {$cell ne ""} {
        set options [faster_cells $clock_ladders [get_property $cell ref_name]]
      }
    }
    if {[llength $options] == 0} {
      puts [format "ECO: clock round %d, %s at %.1f ps has no faster cell" $round $driver $arrival_before]
      continue
    }
    set original [get_property $cell ref_name]
    foreach master $options {
      replace_cell $cell $master
      if {[latest_of $pins] <= $bound} {
        break
      }
    }
    if {[lindex [estimated_early $top_clock_pins $early_ratio] 0] < $early - 0.5} {
      replace_cell $cell $original
      puts [format "ECO: clock round %d, %s left as %s, which would move the earliest register" $round \
              [get_full_name $cell] $original]
      continue
    }
    puts [format "ECO: clock round %d, %s from %s to %s, %d clock pins from %.1f to %.1f ps" $round \
            [get_full_name $cell] $original [get_property $cell ref_name] [llength $pins] $arrival_before [latest_of $pins]]
    incr trimmed
  }
  set late -1e9
  foreach pin $top_clock_pins {
    set late [expr {max($late, [get_property $pin arrival_max_rise])}]
  }
  lassign [estimated_early $top_clock_pins $early_ratio] round_early round_earliest
  puts [format "ECO: clock round %d, %d drivers trimmed, top clock pins %.1f ps early (estimated) to %.1f ps late" \
          $round $trimmed $round_early $late]
  if {$trimmed == 0} {
    break
  }
}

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

# A resized cell that the legaliser moved leaves a spot that held no
# filler, and the n-well breaks there: R42's larger clock gates left two
# such gaps beside bank 0's capture buffers, which sign-off's well check
# found. Every site still empty gets plain fillers of its left
# neighbour's flavour. The placer's filler command can't serve here,
# because it keeps the grid of the last legalisation, from before the
# fillers came back, and filled 929,068 sites again.
set row_cells {}
set blocks {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] [[$inst getMaster] getName]]
  }
}
set filled 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set y [$row_box yMin]
  set spans {}
  if {[dict exists $row_cells $y]} {
    set spans [dict get $row_cells $y]
  }
  foreach macro $blocks {
    lassign $macro low bottom high top
    if {$bottom < [$row_box yMax] && $top > $y} {
      lappend spans [list $low $high ""]
    }
  }
  set row_low [$row_box xMin]
  set row_high [$row_box xMax]
  set inside {}
  foreach span $spans {
    if {[lindex $span 1] > $row_low && [lindex $span 0] < $row_high} {
      lappend inside $span
    }
  }
  set cursor $row_low
  set flavour L
  foreach span [concat [lsort -integer -index 0 $inside] [list [list $row_high $row_high ""]]] {
    lassign $span low high master
    set low [expr {min($low, $row_high)}]
    while {$low - $cursor >= $site_width} {
      set size [expr {$low - $cursor >= 2 * $site_width ? "FILLER" : "FILLERxp5"}]
      set piece [[ord::get_db] findMaster ${size}_ASAP7_75t_$flavour]
      set inst [odb::dbInst_create $block $piece ECO_FILLER_$filled]
      $inst setOrient [$row getOrient]
      $inst setLocation $cursor $y
      $inst setPlacementStatus PLACED
      set cursor [expr {$cursor + [$piece getWidth]}]
      incr filled
    }
    set cursor [expr {max($cursor, $high)}]
    if {[regexp {_ASAP7_75t_(L|SL)$} $master -> cell_flavour]} {
      set flavour $cell_flavour
    }
  }
}
global_connect
check_placement -verbose
puts "ECO: [llength $moved] cells moved or added, $restored of [llength $saved_fillers] fillers restored, $patched plain fillers in the gaps, $filled in empty sites"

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
