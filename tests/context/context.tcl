# Boundary timing of roi_hub between its neighbours' views, one mode and corner a session

set mode $::env(MODE)
set corner $::env(CORNER)
set views_dir $::env(VIEWS_DIR)
set tag "context $mode $corner"

proc stop {message} {
  puts "CONTEXT ERROR $::mode $::corner: $message"
  exit 2
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

if {$mode ni {func shift}} {
  stop "unknown mode $mode"
}
set corner_tag [dict get {ss SS ff FF} $corner]

# Inputs
set netlist build/roi_hub/6_final.v
set database build/roi_hub/6_final.odb
# The partition's view of the same mode
set lane_lib build/roi_lane/roi_lane_$corner.lib
if {$mode eq "shift"} {
  set lane_lib build/roi_lane/roi_lane_shift_$corner.lib
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set required [list $netlist $lane_lib $views_dir/context.tcl $views_dir/roi_context.v \
                $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_128x64.lib tests/context/$mode.sdc]
foreach file $required {
  if {![file readable $file]} {
    stop "missing $file"
  }
}
source $views_dir/context.tcl

# Sign-off's extraction belongs to the layout only if it is no older than it
set layout_date [file mtime [expr {[file exists $database] ? $database : $netlist}]]
set spef build/signoff/roi_hub/parasitics/$corner_tag.spef
if {![file readable $spef] || [file mtime $spef] < $layout_date} {
  set reason [expr {[file readable $spef] ? "older than" : "missing beside"}]
  set fallback build/roi_hub/6_final.spef
  if {![file readable $fallback]} {
    stop "$spef is $reason the layout and $fallback is missing"
  }
  puts "$tag: $spef is $reason [file tail $database], so $fallback is read instead"
  set spef $fallback
}
puts "$tag: parasitics $spef"

# Views of the kit, the block's macros and the neighbours
define_corners $corner
foreach vt {LVT SLVT} {
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${corner_tag}_nldm_211120.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner_tag}_nldm_220122.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${corner_tag}_nldm_211120.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner_tag}_nldm_211120.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib
}
read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner_tag}_nldm_220122.lib.gz
read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_RVT_${corner_tag}_nldm_220123.lib
read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
read_liberty -corner $corner $lib_dir/fakeram7_128x64.lib
read_liberty -corner $corner $lane_lib

set view_cells [lsort -unique [lmap view $context_views {lindex $view 1}]]
foreach cell $view_cells {
  foreach side {max min} {
    set lib $views_dir/${cell}_${corner}_$side.lib
    if {![file readable $lib]} {
      stop "missing $lib"
    }
    read_liberty -corner $corner -$side $lib
  }
}

# The block's final netlist inside the context
read_verilog $netlist
read_verilog $views_dir/roi_context.v
if {[catch {link_design roi_context} message]} {
  stop "the context netlist does not link: $message"
}
set partitions [get_cells -quiet -filter "ref_name == roi_lane" u_hub/*]
if {[llength $partitions] != 4} {
  stop "[llength $partitions] partitions in the block, 4 expected"
}
set partition_names [lmap cell $partitions {get_full_name $cell}]
foreach view $context_views {
  lassign $view instance cell
  if {[get_property [get_cells $instance] ref_name] ne $cell} {
    stop "$instance is no $cell"
  }
}

# Every pin of the block meets a neighbour or a clock source of the context
set out_dir $::env(CONTEXT_DIR)
file mkdir $out_dir
set boundary_map $out_dir/boundary_${mode}_$corner.txt
set channel [open $boundary_map w]
foreach pin [get_pins u_hub/*] {
  set name [string range [get_full_name $pin] [string length u_hub/] end]
  set outside [lmap leaf [get_pins -quiet -of_objects [get_nets -quiet $name]] {
    set leaf_name [get_full_name $leaf]
    if {[string match u_hub/* $leaf_name]} continue
    set leaf_name
  }]
  set kind [expr {[llength [get_ports -quiet $name]] ? "port" : "pin"}]
  if {$kind eq "pin" && ![llength $outside]} {
    stop "the block's pin $name meets no neighbour"
  }
  puts $channel "$name $kind [join $outside]"
}
close $channel

# The block's parasitics moved inside the context. Both modes of a corner
# read the same file, so it is written again only when its sources change.
set spef_dir [expr {[info exists ::env(SPEF_DIR)] ? $::env(SPEF_DIR) : "$out_dir/spef"}]
file mkdir $spef_dir
set context_spef $spef_dir/roi_context_[file rootname [file tail $spef]].spef
set channel [open $boundary_map]
set key "[file normalize $spef] [file mtime $spef] [file size $spef]\n[read $channel]"
close $channel
set stored ""
if {[file readable $context_spef.key] && [file readable $context_spef]} {
  set channel [open $context_spef.key]
  set stored [read $channel]
  close $channel
}
if {$stored ne $key} {
  file delete $context_spef.key
  if {[catch {exec python3 tests/context/context_spef.py $spef $boundary_map $context_spef} message]} {
    stop $message
  }
  puts "$tag: $message"
  set channel [open $context_spef.key w]
  puts -nonewline $channel $key
  close $channel
}
read_spef -corner $corner $context_spef

# Constraints
set ::clock_tree_built 1
read_sdc tests/context/$mode.sdc
set_propagated_clock [all_clocks]

# The views carry the specification's budgets as they stand, so the OCV
# derates of the block's SDC must not scale them.
foreach cell $view_cells {
  foreach kind {cell_delay cell_check} {
    set_timing_derate -$kind -early 1.0 [get_lib_cells */$cell]
    set_timing_derate -$kind -late 1.0 [get_lib_cells */$cell]
  }
}

# Early and late clock arrival at the block's registers, macros and clock
# gates left out as sign-off leaves them out of the mean
set edgeless 0
proc register_arrivals {} {
  set macros {fakeram_256x64 fakeram7_128x64 roi_lane}
  set sums {}
  foreach pin [sta::all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {![string match u_hub/* $name]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $macros || [get_property $cell is_clock_gate]} {
      continue
    }
    foreach clock [get_property $pin clocks] {
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {![finite $early] || ![finite $late]} {
        incr ::edgeless
        continue
      }
      dict update sums [get_name $clock] entry {
        lassign [expr {[info exists entry] ? $entry : {0 0 0 1e9 -1e9}}] count early_sum late_sum low high
        set entry [list [incr count] [expr {$early_sum + $early}] [expr {$late_sum + $late}] \
                     [expr {min($low, $early)}] [expr {max($high, $late)}]]
      }
    }
  }
  return $sums
}

# A neighbour that counts from the mean arrival sees its clock edge there,
# midway between the block's early and late register arrivals as sign-off
# measures the mean. Its own clock's variation lies inside its budget, so
# the latency is the same for both sides of a check.
set arrivals [register_arrivals]
foreach view $context_views {
  lassign $view instance cell clock_pin against
  if {$against ne "mean"} {
    continue
  }
  set pin [get_pins $instance/$clock_pin]
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    if {![dict exists $arrivals $name]} {
      stop "$name reaches no register of the block"
    }
    lassign [dict get $arrivals $name] count early_sum late_sum
    set_clock_latency -clock $name [expr {($early_sum + $late_sum) / (2.0 * $count)}] $pin
  }
}
if {$edgeless} {
  puts "$tag: $edgeless register clock pins see no rising edge and are left out of the mean"
}
dict for {name entry} $arrivals {
  lassign $entry count early_sum late_sum low high
  puts [format "%s: %s at %d registers, %.1f to %.1f ps, mean %.1f ps (%.1f early, %.1f late)" $tag $name \
          $count $low $high [expr {($early_sum + $late_sum) / (2.0 * $count)}] [expr {$early_sum / $count}] \
          [expr {$late_sum / $count}]]
}

# Worst path through the interface to each endpoint, unconstrained ones too
proc interface_paths {kind pins delay} {
  set side [expr {$kind eq "out" ? "-to" : "-through"}]
  return [find_timing_paths $side $pins -path_delay $delay -unconstrained \
            -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
}

# Each interface: its boundary endpoints, and the worst setup and hold
# slack through it. An endpoint without a finite slack is unconstrained.
set failures {}
set columns "%-12s %-6s %-6s %-9s %-5s %9s %10s %10s  %s"
puts [format $columns interface mode corner budget_ps from endpoints setup_ps hold_ps worst]
foreach interface $context_interfaces {
  lassign $interface name kind modes window against patterns
  if {$mode ni $modes} {
    puts [format $columns [string map {" " _} $name] $mode $corner - - - - - "not timed in $mode mode"]
    continue
  }
  set pins [get_pins $patterns]
  if {$kind eq "out"} {
    set endpoints [lsort [lmap pin $pins {get_full_name $pin}]]
  } else {
    set endpoints [lsort -unique [lmap pin [get_fanout -from $pins -endpoints_only -flat] {get_full_name $pin}]]
  }
  set budget [expr {[llength $window] ? [join $window ..] : "async"}]
  set checks {setup max hold min}
  if {$kind eq "reset"} {
    if {$mode eq "shift"} {
      set checks {}
    } else {
      set checks {setup max}
    }
  }
  set row [dict create setup - hold - worst {}]
  foreach {check delay} $checks {
    set timed {}
    set worst {}
    set unconstrained {}
    foreach path [interface_paths $kind $pins $delay] {
      set endpoint [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![finite $slack]} {
        lappend unconstrained $endpoint
        continue
      }
      dict set timed $endpoint $slack
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $endpoint]
      }
    }
    set untimed {}
    foreach endpoint $endpoints {
      if {![dict exists $timed $endpoint] && $endpoint ni $unconstrained} {
        lappend untimed $endpoint
      }
    }
    foreach {list what} [list $unconstrained "$check unconstrained" $untimed "no $check check"] {
      if {![llength $list]} {
        continue
      }
      set first [lindex $list 0]
      set note ""
      if {[file dirname $first] in $partition_names} {
        set note " (the partition's view has no $check arc there)"
      }
      set more [expr {[llength $list] > 1 ? " and [expr {[llength $list] - 1}] more endpoints" : ""}]
      lappend failures "$name: $what at $first$note$more"
    }
    if {$worst eq ""} {
      lappend failures "$name: nothing timed for $check"
      continue
    }
    lassign $worst slack endpoint
    dict set row $check [format %.1f $slack]
    dict lappend row worst "$check $endpoint"
    if {$slack < 0} {
      lappend failures [format "%s: %s %.1f ps at %s" $name $check $slack $endpoint]
    }
  }
  if {$kind eq "reset"} {
    dict set row hold cut
    if {$mode eq "shift"} {
      dict set row setup held
      dict set row worst [list "held inactive while the chains shift"]
    }
  }
  puts [format $columns [string map {" " _} $name] $mode $corner $budget $against [llength $endpoints] \
          [dict get $row setup] [dict get $row hold] [join [dict get $row worst] ", "]]
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "CONTEXT FAIL $mode $corner $failure"
  }
  exit 1
}
puts "CONTEXT PASS $mode $corner: every boundary budget closes"
