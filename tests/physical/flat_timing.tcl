# Flat timing of the hub with its four partitions, one mode and corner a session

set mode $::env(MODE)
set signoff_dir build/signoff
set lane_netlist $signoff_dir/roi_lane/layout/final.v
set hub_netlist $signoff_dir/roi_hub/layout/final.v
set flat_spef_dir build/checks/flat/parasitics
set corners [dict filter {ss SS ff FF} key $::env(CORNER)]

proc stop {message} {
  puts "FLAT TIMING ERROR: $message"
  exit 2
}

# Sign-off's netlists and extracted parasitics of both levels
set inputs [list $lane_netlist $hub_netlist]
foreach {corner tag} $corners {
  lappend inputs $signoff_dir/roi_lane/parasitics/$tag.spef $signoff_dir/roi_hub/parasitics/$tag.spef
}
foreach file $inputs {
  if {![file readable $file]} {
    stop "missing $file (from a full sign-off run of each level)"
  }
}
if {$mode ni {func shift}} {
  stop "unknown mode $mode"
}
if {[dict size $corners] != 1} {
  stop "unknown corner $::env(CORNER)"
}
set tag [lindex $corners 1]

# The port budgets' reference registers that sign-off chose at the top, one
# a clock. Linked flat, the partitions' registers would join the mean
# arrival, and the lane trees, far shorter than the core tree, pull it
# about 150 ps early in shift mode. The hand-off SDC sets the budgets at the
# top's own registers, so the flat run takes the same registers and adds
# only the paths across the levels.
set reference_sdc $signoff_dir/roi_hub/timing/$mode/$tag/effective.sdc
if {[info exists ::env(REFERENCE_SDC)]} {
  set reference_sdc $::env(REFERENCE_SDC)
}
if {![file readable $reference_sdc]} {
  stop "missing $reference_sdc (from sign-off of the top)"
}
set reference_pins {}
set channel [open $reference_sdc]
foreach line [split [read $channel] \n] {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> direction clock pin]} {
    dict lappend reference_pins $clock $pin
  }
}
close $channel
dict for {clock pins} $reference_pins {
  set pins [lsort -unique $pins]
  if {[llength $pins] != 1} {
    stop "[llength $pins] reference pins for $clock in $reference_sdc"
  }
  dict set reference_pins $clock [lindex $pins 0]
}

# Views
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners {*}[dict keys $corners]
foreach {corner tag} $corners {
  foreach vt {LVT SLVT RVT} {
    foreach part {AO OA SIMPLE} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${part}_${vt}_${tag}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
  read_liberty -corner $corner $lib_dir/fakeram7_128x64.lib
}

# Both levels linked
read_verilog $lane_netlist
read_verilog $hub_netlist
link_design roi_hub
set partitions [lsort [lmap cell [get_cells -filter "ref_name == roi_lane"] {get_full_name $cell}]]
if {[llength $partitions] != 4} {
  stop "[llength $partitions] partitions linked, 4 expected"
}

# Both levels' parasitics in one SPEF a corner, cached by content. A second
# read_spef of a corner replaces the first, partitions read with -path
# included, so the partitions are merged into the top's file instead.
proc flat_spef {file tag partitions} {
  set arguments [list $file $::signoff_dir/roi_hub/parasitics/$tag.spef]
  foreach partition $partitions {
    lappend arguments $partition=$::signoff_dir/roi_lane/parasitics/$tag.spef
  }
  if {[catch {exec python3 tests/physical/flat_spef.py {*}$arguments} message]} {
    stop "no flat parasitics at $tag: $message"
  }
  puts $message
  return $file
}

foreach {corner tag} $corners {
  read_spef -corner $corner [flat_spef $flat_spef_dir/$tag.spef $tag $partitions]
}

# The top's constraints, each port budget at sign-off's reference register
set ::clock_tree_built 1
if {$mode eq "shift"} {
  set ::env(SCAN_EN_HELD) 1
}
proc flat_reference {clock} {
  if {![dict exists $::reference_pins $clock]} {
    stop "no reference pin for $clock in $::reference_sdc"
  }
  set pin [get_pins -quiet [dict get $::reference_pins $clock]]
  if {[llength $pin] != 1} {
    stop "reference pin [dict get $::reference_pins $clock] not found"
  }
  return [list -clock $clock -reference_pin $pin]
}
set channel [open flow/constraints/roi_hub_$mode.sdc]
set constraints [read $channel]
close $channel
if {[regsub -all {\[at_mean_arrival (\S+)\]} $constraints {[flat_reference \1]} constraints] == 0} {
  stop "no port budget at the mean arrival in the $mode SDC"
}
file mkdir build/checks/flat
set flat_sdc build/checks/flat/roi_hub_$mode.sdc
set channel [open $flat_sdc w]
puts -nonewline $channel $constraints
close $channel
read_sdc $flat_sdc
set_propagated_clock [all_clocks]
puts "flat_reference $mode $tag: [join [lmap {clock pin} $reference_pins {format "%s at %s" $clock $pin}] {, }]"

# Registers on a clock tree inside a partition, from the net of its pin
proc tree_registers {net} {
  set registers {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [get_property $cell is_clock_gate]} {
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
          lappend nets {*}[get_nets -quiet -of_objects $output]
        }
      } elseif {[get_property $pin is_register_clock]} {
        lappend registers $cell
      }
    }
  }
  return $registers
}

# Crossings inside each partition, as the partition's own SDC has them.
# The top's SDC sees the partitions only through their views, so these
# exceptions are not in it.
foreach partition $partitions {
  regexp {(\d+)$} $partition -> lane
  if {$mode eq "func"} {
    # Gray pointers, 600 ps to the first synchronizer stage
    set_max_delay 600 -ignore_clock_latency -from [get_clocks lane${lane}_clk] \
      -to [get_cells $partition/u_elastic_fifo?u_write_gray_sync?stage1*]
    set_max_delay 600 -ignore_clock_latency -from [get_clocks core_clk] \
      -to [get_cells $partition/u_elastic_fifo?u_read_gray_sync?stage1*]

    # Reset levels, the live flag and the storage words, one receiving period
    set_max_delay 998 -ignore_clock_latency -from [get_clocks lane${lane}_clk] -to [get_clocks core_clk]
    set_max_delay 1996 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane${lane}_clk]
    set_false_path -hold -from [get_clocks lane${lane}_clk] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane${lane}_clk]
  } else {
    # With scan_en at 1 every register loads its scan input, so hold on
    # functional D inputs between the partition's two trees guards nothing
    set lane_registers [tree_registers [get_nets $partition/lane_clk]]
    set core_registers [tree_registers [get_nets $partition/core_clk]]
    if {[llength $lane_registers] == 0 || [llength $core_registers] == 0} {
      stop "no registers found on the clock trees of $partition"
    }
    set_false_path -hold -from $lane_registers -to [data_pins $core_registers]
    set_false_path -hold -from $core_registers -to [data_pins $lane_registers]
  }
}

if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

# Every driver annotated in every corner. The extraction has no net for an
# output left unconnected or for a net that reaches no load, as these have
# no wire; any other driver without parasitics fails the check.
# Each corner is made the command corner for its report: with -name the
# report takes a driver that the named SPEF misses from the command
# corner's parasitics instead, and passes it.
set command_corner [sta::cmd_scene]
foreach corner [dict keys $corners] {
  sta::set_cmd_scene $corner
  sta::redirect_string_begin
  set report_failed [catch {report_parasitic_annotation -report_unannotated} error]
  set lines [sta::redirect_string_end]
  if {$report_failed} {
    stop "parasitic annotation at $corner: $error"
  }
  set unannotated {}
  set partial {}
  set section {}
  foreach line [split [string trimright $lines \n] \n] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> unannotated_count]} {
      set section unannotated
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial_count]} {
      set section partial
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> pin]} {
      lappend $section $pin
    } elseif {$section eq "partial" && [regexp {^  \S+$} $line]} {
      continue
    } else {
      stop "parasitic annotation at $corner: unparsed line '$line'"
    }
  }
  if {![info exists unannotated_count] || ![info exists partial_count]
      || $unannotated_count != [llength $unannotated] || $partial_count != [llength $partial]} {
    stop "parasitic annotation at $corner: counts and pin lists disagree"
  }
  unset unannotated_count partial_count

  set unconnected 0
  set loadless 0
  set missing {}
  foreach name $unannotated {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      stop "parasitics $corner: unannotated driver $name not found"
    }
    if {[$pin is_top_level_port]} {
      lappend missing $name
      continue
    }
    if {[$pin net] eq "NULL"} {
      incr unconnected
      continue
    }
    set loads 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      if {[[$connected next] is_load]} {
        incr loads
      }
    }
    $connected finish
    if {$loads == 0} {
      incr loadless
    } else {
      lappend missing $name
    }
  }
  puts "parasitics $corner: $unconnected unconnected outputs and $loadless nets without loads have no wire"
  if {[llength $missing] > 0 || [llength $partial] > 0} {
    stop "parasitics $corner: [llength $missing] drivers unannotated, [llength $partial] partly\
      ([join [lrange [concat $missing $partial] 0 4] {, }])"
  }
}
sta::set_cmd_scene $command_corner

# Worst setup and hold of each clock's group and of the bounded crossings
set failed 0
puts "flat_timing $mode: [join $partitions {, }] linked into roi_hub"
puts [format "%-6s %-14s %-6s %12s %s" corner group check worst_ps endpoint]
foreach corner [dict keys $corners] {
  foreach {delay check} {max setup min hold} {
    set groups [lmap clock [all_clocks] {get_name $clock}]
    lappend groups "path delay"
    foreach group $groups {
      set paths [find_timing_paths -path_group [list $group] -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
      if {[llength $paths] == 0} {
        continue
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      set endpoint [get_full_name [get_property $path endpoint]]
      puts [format "%-6s %-14s %-6s %12.1f %s" $corner [string map {" " _} $group] $check $slack $endpoint]
      if {$slack < 0} {
        incr failed
      }
    }
  }
}

if {$failed > 0} {
  puts "FLAT TIMING FAIL $mode: $failed groups with negative slack"
  exit 1
}
puts "FLAT TIMING PASS $mode: no negative slack"
