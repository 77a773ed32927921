# Partition: electrical ECO on the routed database, with extracted parasitics

set design $::env(DESIGN)
source flow/scripts/settings.tcl
source flow/scripts/common.tcl
set start [clock seconds]

load_stage 5_route {ss ff} 1
set_layers
set block [ord::get_db_block]

# Extraction drops the router's patches, so a layout that passes through
# is saved ahead of it. Without its patches the top read 23,278 M2
# min-area misses in sign-off's routing check, and thousands more on M3 to
# M6 (R13).
save_stage 5_eco

# The global router's estimates read a few ps under the extracted slew on
# long, heavily loaded nets, so the repair works on the extracted layout.
proc extract_layout {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}

# Pins over their slew or capacitance limit. The fanout count crashes this
# OpenROAD (CheckFanouts), so fanout is left to the SDC's limit in repair.
proc electrical_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -digits 1
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

extract_layout $build_dir/5_eco_before.spef
set violators [electrical_violators]
puts "before ECO: [llength $violators] pins over their slew or capacitance limit"
report_check_types -max_slew -max_capacitance -violators -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# A clean layout passes through unchanged. The top has an ECO stage of
# its own.
if {[llength $violators] == 0} {
  puts "runtime [expr {[clock seconds] - $start}] s"
  exit
}

# A violating net is split: its loads farther from the driver than the
# median move behind a new buffer at their centre, so that both halves
# carry about half the wire and pins. On the aligner's select nets the
# slew is set by the wire, and a larger driver alone did not bring it
# under the limit. repair_design cannot do this here, because it ignores
# read parasitics and falls back to wire loads.
# The global router tracks every change from here on, so that the new and
# moved cells' nets get guides
global_route -start_incremental

set resized {}
set nets {}
foreach name $violators {
  set net [get_nets -of_objects [get_pins $name]]
  dict set nets [get_full_name $net] 1
}
set split 0
foreach net [dict keys $nets] {
  set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
  set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set box [$driver_inst getBBox]
  set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend loads [list $pin [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y]
  }
  set far [lrange [lsort -real -index 1 $loads] [expr {[llength $loads] / 2}] end]
  set x 0
  set y 0
  foreach load $far {
    set x [expr {$x + [lindex $load 2]}]
    set y [expr {$y + [lindex $load 3]}]
  }
  set count [llength $far]
  set location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]]
  set master [get_property [get_cells -of_objects $driver] ref_name]
  insert_buffer -buffer_cell $master -net [get_nets $net] -load_pins [lmap load $far {lindex $load 0}] \
    -location $location -buffer_name eco_split_$split -net_name eco_split_net_$split
  # insert_buffer appends a number to the name, so the new cell is found
  # as the driver of a moved load
  set new_net [get_nets -of_objects [lindex $far 0 0]]
  set new_cell [get_cells -of_objects [get_pins -of_objects $new_net -filter "direction == output"]]
  lappend resized [sta::sta_to_db_inst $new_cell]
  puts "ECO: $net split, [llength $far] of [llength $loads] loads behind [get_full_name $new_cell] ($master)"
  incr split
}
puts "ECO: [llength $resized] cells added"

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
  if {$inst ni $resized && ![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name entry} $original {
  [$block findInst $name] setPlacementStatus [lindex $entry 1]
}
check_placement -verbose

set moved {}
foreach inst [$block getInsts] {
  if {[lindex [dict get $original [$inst getName]] 0] ne [$inst getLocation] || $inst in $resized} {
    lappend moved $inst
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
  foreach inst $moved {
    set box [$inst getBBox]
    if {$x < [$box xMax] && $x_high > [$box xMin] && $y < [$box yMax] && $y_high > [$box yMin]} {
      lappend taken [list [$box xMin] [$box xMax]]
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

# New wires for every signal net. Detailed routing of the loaded database
# with only the touched nets rerouted grew to 252,000 markers in its first
# pass (twice), so every signal wire is rebuilt on the new guides.
set touched {}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets on changed cells"
global_route -end_incremental -congestion_report_file $build_dir/reports/5_eco_congestion.rpt
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_thread_count 8
detailed_route -output_drc $build_dir/reports/5_eco_drc.rpt -verbose 1
global_connect
save_stage 5_eco

# The repaired layout extracted again
extract_layout $build_dir/5_eco_after.spef
puts "after ECO: [llength [electrical_violators]] pins over their slew or capacitance limit"
report_check_types -max_slew -max_capacitance -violators -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "runtime [expr {[clock seconds] - $start}] s"
