# Partition views for the top: abstract LEF and one Liberty corner and mode a session

set design roi_lane
source flow/scripts/settings.tcl
source flow/scripts/common.tcl
set corner $::env(CORNER)
set stage $::env(STAGE)
set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}
if {$mode ni {func shift}} {
  error "unknown mode $mode"
}

read_views $corner
read_db $build_dir/$stage.odb
apply_dont_use

# write_timing_model counts the clock port's driving cell into every arc,
# which hides hold at the top, so the SDC is read with set_driving_cell
# turned off.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
set ::clock_tree_built [expr {$stage ne "3_place"}]

# The shift view keeps scan_en free, as the flow and the boundary check
# do, and so carries the scan inputs' setup arcs that the functional
# view's false path leaves out
if {$mode eq "shift"} {
  read_sdc flow/constraints/roi_lane_shift.sdc
} else {
  read_sdc $func_sdc
}
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
set_parasitics

if {$stage eq "3_place"} {
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  read_spef $build_dir/$stage.spef
}
set_clock_latency -source 0 [all_clocks]

# The top's tree builder balances a block's clock pin by the block's own
# insertion delay, which it reads from clock tree path arcs. The timing
# model has none, so each clock pin gets the middle of its registers'
# arrivals (earliest early to latest late) as both its minimum and its
# maximum, the point that the top's leaves are balanced to. In shift mode
# one test clock reaches both pins, so the registers are taken by the pin
# whose tree they sit on.
proc insertion_midpoint {clock} {
  set late -1e9
  set early 1e9
  if {$::mode eq "shift"} {
    set pins [get_pins -of_objects [clock_tree_registers $clock] -filter "is_register_clock == 1"]
  } else {
    set pins [all_registers -clock [get_clocks $clock] -clock_pins]
  }
  foreach pin $pins {
    set late [expr {max($late, [get_property $pin arrival_max_rise])}]
    set early [expr {min($early, [get_property $pin arrival_min_rise])}]
  }
  if {$late < $early} {
    error "no registers on $clock"
  }
  return [expr {($late + $early) / 2}]
}

# With one test clock on both pins the model relates every arc to both,
# and a lane register's input arc at the core_clk pin, whose clock comes
# about 200 ps later at the top, reads as a hold miss there. For the
# model each pin gets a clock of the same waveform, once the midpoints
# are taken on the mode's own clock.
set midpoints {}
if {$mode eq "shift"} {
  foreach clock {core_clk lane_clk} {
    dict set midpoints $clock [insertion_midpoint $clock]
  }
  create_clock -name test_clk_lane -period 10000 [get_ports lane_clk]
  create_clock -name test_clk_core -period 10000 [get_ports core_clk]
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
}

set name roi_lane_$corner
if {$mode eq "shift"} {
  set name roi_lane_shift_$corner
}
set library $build_dir/$name.lib
write_timing_model -library_name $name -cell_name roi_lane $library
if {$mode eq "func"} {
  foreach clock {core_clk lane_clk} {
    dict set midpoints $clock [insertion_midpoint $clock]
  }
}

set channel [open $library]
set text [read $channel]
close $channel
if {![regexp {time_unit\s*:\s*"?1(ps|ns)"?} $text -> unit]} {
  error "no time unit in $library"
}
set scale [dict get {ps 1.0 ns 0.001} $unit]
foreach clock {core_clk lane_clk} {
  set delay [format %.4f [expr {$scale * [dict get $midpoints $clock]}]]
  set arcs ""
  foreach type {min_clock_tree_path max_clock_tree_path} {
    append arcs "      timing() \{\n        timing_type : $type ;\n        timing_sense : positive_unate ;\n"
    append arcs "        cell_rise(scalar) \{ values(\"$delay\"); \}\n        cell_fall(scalar) \{ values(\"$delay\"); \}\n      \}\n"
  }
  set pattern [string map [list CLOCK $clock] {(pin\s*\(\s*"?CLOCK"?\s*\)\s*\{[^\n]*\n)}]
  if {![regsub $pattern $text "\\1$arcs" text]} {
    error "no pin $clock in $library"
  }
  puts "$clock insertion midpoint $delay $unit at $corner"
}
set channel [open $library w]
puts -nonewline $channel $text
close $channel

# Make tracks this file, so the last session writes it
if {$corner eq "tt" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/roi_lane.lef
}
