# Hand-off views of one level from its finished database, one corner or mode a session

set design $::env(DESIGN)
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(HANDOFF_DIR)
source flow/scripts/settings.tcl
source flow/scripts/common.tcl

# common.tcl asks for four threads, more than the hand-off takes beside other runs
set_thread_count $::env(HANDOFF_THREADS)

proc stop {message} {
  puts "HANDOFF ERROR: $message"
  exit 1
}

read_views $corner
read_db $build_dir/6_final.odb

# Abstract, netlists and parasitics, once
if {$mode eq "func" && $corner eq "tt"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef

  set physical_only {}
  foreach flavour {L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10 TAPCELL} {
      lappend physical_only ${cell}_ASAP7_75t_$flavour
    }
  }
  write_verilog -remove_cells $physical_only $out/$design.v
  write_verilog -include_pwr_gnd -remove_cells $physical_only $out/${design}_pg.v

  # The kit's extraction rules hold one RC corner, so one extraction serves
  # every corner, as in the finish stage and in sign-off
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out/${design}_tt.spef

  # A name with a slash is a flat name here, and the netlist writes it
  # escaped. With the slash as the SPEF's divider another reader would take
  # it for a path through the hierarchy, so the divider becomes a bar.
  set block [ord::get_db_block]
  set slashed 0
  foreach object [concat [$block getNets] [$block getInsts]] {
    if {[string first / [$object getName]] >= 0} {
      set slashed 1
      break
    }
  }
  if {$slashed} {
    set channel [open $out/${design}_tt.spef]
    set text [read $channel]
    close $channel
    if {![regsub {\n\*DIVIDER /\n} $text "\n*DIVIDER |\n" text]} {
      stop "no divider line in $out/${design}_tt.spef"
    }
    set channel [open $out/${design}_tt.spef w]
    puts -nonewline $channel $text
    close $channel
    unset text
    puts "SPEF divider set to | for names with a slash"
  }
  foreach other {ss ff} {
    file copy -force $out/${design}_tt.spef $out/${design}_$other.spef
  }
}

# write_timing_model counts the clock port's driving cell into every arc,
# which hides hold at the next level up, so the functional SDC is read with
# set_driving_cell turned off for the models
set ::clock_tree_built 1
if {$mode eq "func"} {
  rename set_driving_cell set_driving_cell_kept
  proc set_driving_cell {args} {}
  read_sdc $out/${design}_func.sdc
  rename set_driving_cell {}
  rename set_driving_cell_kept set_driving_cell
} else {
  set ::env(SCAN_EN_HELD) 1
  read_sdc $out/${design}_shift.sdc
}
set_propagated_clock [all_clocks]
set_parasitics
read_spef $out/${design}_$corner.spef

# Every driver that the SPEF leaves out must have no routed net
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [string trim [sta::redirect_string_end]] \n]
set unrouted 0
foreach line $annotation {
  set name [string trim $line]
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $name -> count partial]} {
    if {$partial ne "" && $count > 0} {
      stop "$count drivers partially annotated by $out/${design}_$corner.spef"
    }
    continue
  }
  if {[llength [get_pins -quiet $name]]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net in {"" NULL}} {
      incr unrouted
      continue
    }
    set net [sta::sta_to_db_net $net]
  } else {
    set port [[ord::get_db_block] findBTerm $name]
    if {$port eq "NULL"} {
      stop "unannotated driver $name is neither a pin nor a port"
    }
    set net [$port getNet]
  }
  if {[$net getWire] ne "NULL"} {
    stop "routed net [$net getName] has no parasitics in $out/${design}_$corner.spef"
  }
  incr unrouted
}
puts "SPEF $out/${design}_$corner.spef: every routed net annotated, $unrouted drivers without a routed net"

# The last session reads the three models back
if {$mode eq "shift"} {
  foreach model_corner {ss tt ff} {
    set library $out/${design}_$model_corner.lib
    if {[catch {read_liberty $library} message]} {
      stop "$library does not read back: $message"
    }
    if {[llength [get_lib_cells -quiet ${design}_$model_corner/$design]] != 1} {
      stop "no cell $design in $library"
    }
  }
  puts "HANDOFF DONE $design shift: $out/${design}_shift.sdc read on the layout, models read back"
  exit 0
}

# Timing model
set_clock_latency -source 0 [all_clocks]
set library $out/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $library

set channel [open $library]
set text [read $channel]
close $channel
if {![regexp {time_unit\s*:\s*"?1(ps|ns)"?} $text -> unit]} {
  stop "no time unit in $library"
}
set scale [dict get {ps 1.0 ns 0.001} $unit]

# The partition's middle arrival, the first clock tree path arc on its pin
# in its Liberty view at this corner
proc partition_insertion {corner pin_name} {
  set library build/roi_lane/roi_lane_$corner.lib
  set channel [open $library]
  set text [read $channel]
  close $channel
  set pattern [string map [list CLOCK $pin_name] \
                 {pin\s*\(\s*"?CLOCK"?\s*\)\s*\{[^\}]*_clock_tree_path ;[^\}]*values\("([-0-9.]+)"\)}]
  if {![regexp $pattern $text -> delay]} {
    stop "no clock tree path arc on $pin_name in $library"
  }
  regexp {time_unit\s*:\s*"?1(ps|ns)"?} $text -> unit
  return [expr {$delay / [dict get {ps 1.0 ns 0.001} $unit]}]
}

# write_timing_model gives each clock pin the earliest and latest register
# arrival as clock tree path arcs. The top's tree stage reads the first arc
# on a partition's clock pin as the point to balance its leaves to, which
# is the middle of the registers' arrivals, so that middle goes in ahead
# of the model's own arcs as both minimum and maximum, as in abstract.tcl.
# A partition pin counts with the partition's own middle behind it.
proc insertion_midpoint {clock corner} {
  set late -1e9
  set early 1e9
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {$clock ni [lmap one [get_property $pin clocks] {get_name $one}]} {
      continue
    }
    set inner 0.0
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "roi_lane"} {
      set inner [partition_insertion $corner [get_property $pin lib_pin_name]]
    }
    set late [expr {max($late, [get_property $pin arrival_max_rise] + $inner)}]
    set early [expr {min($early, [get_property $pin arrival_min_rise] + $inner)}]
  }
  if {$late < $early} {
    stop "no registers on $clock"
  }
  return [expr {($late + $early) / 2}]
}

foreach clock [lsort [lmap one [all_clocks] {get_name $one}]] {
  set delay [format %.4f [expr {$scale * [insertion_midpoint $clock $corner]}]]
  set arcs ""
  foreach type {min_clock_tree_path max_clock_tree_path} {
    append arcs "      timing() \{\n        timing_type : $type ;\n        timing_sense : positive_unate ;\n"
    append arcs "        cell_rise(scalar) \{ values(\"$delay\"); \}\n        cell_fall(scalar) \{ values(\"$delay\"); \}\n      \}\n"
  }
  foreach port [get_property [get_clocks $clock] sources] {
    set pattern [string map [list CLOCK [get_name $port]] {(pin\s*\(\s*"?CLOCK"?\s*\)\s*\{[^\n]*\n)}]
    if {![regsub $pattern $text "\\1$arcs" text]} {
      stop "no pin [get_name $port] in $library"
    }
    puts "[get_name $port] insertion midpoint $delay $unit at $corner"
  }
}
set channel [open $library w]
puts -nonewline $channel $text
close $channel

puts "HANDOFF DONE $design func $corner"
